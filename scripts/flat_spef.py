#!/usr/bin/env python3
"""Merge the top's SPEF and a block's SPEF into one flat SPEF of the linked hierarchical netlist.

usage: flat_spef.py --top TOP.spef --block BLOCK.spef INSTANCE... [--block ...] --output FLAT.spef

A net that crosses a block's boundary becomes one D_NET named after the top's net, which is the highest
net of the segments. OpenSTA counts a node as part of a network only when the node's highest net is the
network's own net, and grounds a coupling capacitor only on a node whose net is that net. So the block's
subnodes of a boundary net are renumbered into the top net, and the boundary pin (INSTANCE:PORT) joins
the two parts.
"""
import argparse
import os
import shutil
import sys
import tempfile

UNSUPPORTED = {"*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE", "*INDUC", "*POWER_NETS", "*GROUND_NETS"}
CAP_UNITS = {"PF": 1e-12, "FF": 1e-15}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def fail(message):
    print(f"FAIL flat_spef: {message}")
    sys.exit(1)


def split_node(token, delimiter):
    index = token.rfind(delimiter)
    while index > 0:
        slashes = 0
        while index - slashes - 1 >= 0 and token[index - slashes - 1] == "\\":
            slashes += 1
        if slashes % 2 == 0:
            return token[:index], token[index + 1:]
        index = token.rfind(delimiter, 0, index)
    return token, None


class Net:
    __slots__ = ("name", "total", "conns", "caps", "resistors", "line")

    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.resistors = []
        self.line = line


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.name_map = {}
        self.ports = []
        self.nets = []
        self.read()

    def error(self, line_number, message):
        raise SpefError(f"{self.path}:{line_number}: {message}")

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise SpefError(f"cannot read {self.path} ({error.strerror})")
        section = "header"
        net = None
        with handle:
            for number, text in enumerate(handle, 1):
                comment = text.find("//")
                if comment >= 0:
                    text = text[:comment]
                words = text.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword in UNSUPPORTED:
                    self.error(number, f"{keyword} is not supported")

                if keyword == "*NAME_MAP":
                    section = "name_map"
                elif keyword == "*PORTS":
                    section = keyword
                elif keyword == "*D_NET":
                    if net is not None or len(words) != 3:
                        self.error(number, "unexpected *D_NET")
                    net = Net(self.resolve(words[1], number), words[2], number)
                    section = "net"
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        self.error(number, f"{keyword} outside a *D_NET")
                    section = keyword
                elif keyword == "*END":
                    if net is None:
                        self.error(number, "*END outside a *D_NET")
                    self.nets.append(net)
                    net = None
                    section = "body"
                elif section == "header":
                    self.read_setting(words, text, number)
                elif section == "name_map":
                    if len(words) != 2 or not words[0].startswith("*") or not words[0][1:].isdigit():
                        self.error(number, "bad *NAME_MAP entry")
                    self.name_map[words[0]] = words[1]
                elif section == "*PORTS":
                    self.ports.append((self.resolve(words[0], number), words[1:]))
                elif section == "*CONN":
                    if keyword not in ("*P", "*I", "*N") or len(words) < 2:
                        self.error(number, "bad *CONN entry")
                    net.conns.append((keyword, self.node(words[1], number), words[2:]))
                elif section == "*CAP":
                    if len(words) == 3:
                        net.caps.append((self.node(words[1], number), None, words[2]))
                    elif len(words) == 4:
                        net.caps.append((self.node(words[1], number), self.node(words[2], number), words[3]))
                    else:
                        self.error(number, "bad *CAP entry")
                elif section == "*RES":
                    if len(words) != 4:
                        self.error(number, "bad *RES entry")
                    net.resistors.append((self.node(words[1], number), self.node(words[2], number), words[3]))
                else:
                    self.error(number, f"unexpected line in {section}: {text.strip()}")
        if net is not None:
            self.error(net.line, f"*D_NET {net.name} has no *END")
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT"):
            if key not in self.settings:
                raise SpefError(f"{self.path}: no {key} in the header")

    def read_setting(self, words, text, number):
        keyword = words[0]
        self.settings[keyword] = words[1:]
        if keyword in ("*C_UNIT", "*R_UNIT"):
            units = CAP_UNITS if keyword == "*C_UNIT" else RES_UNITS
            try:
                scale = float(words[1]) * units[words[2].upper()]
            except (IndexError, ValueError, KeyError):
                self.error(number, f"bad {keyword}")
            self.settings[keyword] = scale
        else:
            self.header.append(text.rstrip("\n"))

    def resolve(self, name, number):
        if name.startswith("*"):
            if name not in self.name_map:
                self.error(number, f"{name} is not in the *NAME_MAP")
            return self.name_map[name]
        return name

    def node(self, token, number):
        base, suffix = split_node(token, self.delimiter)
        return self.resolve(base, number), suffix

    @property
    def delimiter(self):
        return self.settings["*DELIMITER"][0]


def scaled(value, factor):
    if factor == 1.0:
        return value
    return ":".join(f"{float(part) * factor:.7g}" for part in value.split(":"))


class Writer:
    def __init__(self, delimiter):
        self.delimiter = delimiter
        self.indices = {}

    def name(self, name):
        index = self.indices.get(name)
        if index is None:
            index = self.indices[name] = f"*{len(self.indices) + 1}"
        return index

    def node(self, base, suffix):
        if suffix is None:
            return base
        return f"{self.name(base)}{self.delimiter}{suffix}"


class Part:
    def __init__(self, spef, instance, divider, cap_unit, res_unit):
        self.spef = spef
        self.instance = instance
        self.prefix = f"{instance}{divider}" if instance else ""
        self.cap_factor = spef.settings["*C_UNIT"] / cap_unit
        self.res_factor = spef.settings["*R_UNIT"] / res_unit
        self.net_names = {net.name for net in spef.nets}
        self.instances = {base for net in spef.nets for kind, (base, _), _ in net.conns if kind == "*I"}
        self.ports = {name for name, _ in spef.ports}
        self.renumbered = {}

    def subnode_net(self, base, suffix):
        return base in self.net_names and suffix.isdigit() and base not in self.instances


def largest_subnodes(part):
    largest = {}
    for net in part.spef.nets:
        for entries in (net.caps, net.resistors):
            for first, second, _ in entries:
                for base, suffix in (first, second) if second else (first,):
                    if suffix is not None and part.subnode_net(base, suffix):
                        largest[base] = max(largest.get(base, 0), int(suffix))
    return largest


def mentions(net, node):
    if net.resistors:
        return any(node in (first, second) for first, second, _ in net.resistors)
    return any(node in (first, second) for first, second, _ in net.caps)


def plan(top, blocks):
    top_nets = {net.name: net for net in top.spef.nets}
    top_largest = largest_subnodes(top)
    segments = {name: [] for name in top_nets}
    claimed = {}
    for part in blocks:
        port_nets = {}
        for net in part.spef.nets:
            for kind, (base, suffix), _ in net.conns:
                if kind == "*P" and suffix is None:
                    if base not in part.ports:
                        raise SpefError(f"{part.spef.path}: *P {base} of {net.name} is not under *PORTS")
                    port_nets[base] = net
        pins = {}
        for net in top.spef.nets:
            for kind, (base, suffix), _ in net.conns:
                if kind == "*I" and base == part.instance:
                    if suffix in pins:
                        raise SpefError(f"{top.spef.path}: {base}:{suffix} is on nets {pins[suffix]} and {net.name}")
                    pins[suffix] = net.name
        for port in sorted(part.ports):
            if port not in pins:
                raise SpefError(f"{part.instance}:{port} is on no net of {top.spef.path}")
            if port not in port_nets:
                raise SpefError(f"port {port} has no net in {part.spef.path}, which {part.instance}:{port} needs")
        for port in sorted(pins):
            if port not in part.ports:
                raise SpefError(f"{part.instance}:{port} of {top.spef.path} is no port of {part.spef.path}")

        block_largest = largest_subnodes(part)
        for port, block_net in sorted(port_nets.items()):
            top_name = pins[port]
            key = (part.instance, block_net.name)
            if key in claimed and claimed[key] != top_name:
                raise SpefError(f"{part.instance}{part.spef.settings['*DIVIDER'][0]}{block_net.name} "
                                f"joins top nets {claimed[key]} and {top_name}")
            if not mentions(block_net, (port, None)):
                raise SpefError(f"{part.spef.path}: *D_NET {block_net.name} has no node at port {port}")
            if not mentions(top_nets[top_name], (part.instance, port)):
                raise SpefError(f"{top.spef.path}: *D_NET {top_name} has no node at {part.instance}:{port}")
            if key in claimed:
                continue
            claimed[key] = top_name
            offset = top_largest.get(top_name, 0) + 1
            top_largest[top_name] = offset + block_largest.get(block_net.name, 0)
            part.renumbered[block_net.name] = (top_name, offset)
            segments[top_name].append((part, block_net))
    return segments


def write(top, blocks, segments, path):
    delimiter = top.spef.delimiter
    folder = os.path.dirname(os.path.abspath(path))
    body = tempfile.NamedTemporaryFile("w", dir=folder, prefix=".body.", delete=False)
    writer = Writer(delimiter)

    def node(part, base, suffix):
        if part.instance:
            if suffix is None:
                return writer.node(part.instance, base)
            renumbered = part.renumbered.get(base)
            if renumbered and part.subnode_net(base, suffix):
                return writer.node(renumbered[0], str(int(suffix) + renumbered[1]))
            return writer.node(part.prefix + base, suffix)
        return writer.node(base, suffix)

    def net_lines(part, net, boundary):
        conns, caps, resistors = [], [], []
        for kind, (base, suffix), rest in net.conns:
            if part.instance and kind == "*P":
                continue
            if not part.instance and kind == "*I" and base in boundary:
                continue
            if "*L" in rest:
                at = rest.index("*L") + 1
                rest = rest[:at] + [scaled(rest[at], part.cap_factor)] + rest[at + 1:]
            conns.append(" ".join([kind, node(part, base, suffix)] + rest))
        # OpenSTA grounds a coupling capacitor only on a node whose net is the D_NET's own net, and a pin inside
        # the block sits on the block's segment. Such a capacitor on a joined segment is written to ground.
        own_pins = set()
        if part.instance and net.name in part.renumbered:
            own_pins = {pin for kind, pin, _ in net.conns if kind == "*I"}
        for first, second, value in net.caps:
            if second and (first in own_pins) != (second in own_pins):
                first, second = (first if first in own_pins else second), None
            nodes = [node(part, *first)] + ([node(part, *second)] if second else [])
            caps.append(" ".join(nodes + [scaled(value, part.cap_factor)]))
        for first, second, value in net.resistors:
            resistors.append(f"{node(part, *first)} {node(part, *second)} {scaled(value, part.res_factor)}")
        return conns, caps, resistors

    def emit(name, pieces, totals):
        total = [0.0] * max(len(value.split(":")) for value, _ in totals)
        for value, factor in totals:
            parts = [float(part) * factor for part in value.split(":")]
            for index in range(len(total)):
                total[index] += parts[index] if len(parts) > 1 else parts[0]
        body.write(f"\n*D_NET {writer.name(name)} {':'.join(f'{part:.7g}' for part in total)}\n*CONN\n")
        for conns, _, _ in pieces:
            body.writelines(line + "\n" for line in conns)
        for title, column in (("*CAP", 1), ("*RES", 2)):
            body.write(title + "\n")
            count = 0
            for piece in pieces:
                for line in piece[column]:
                    count += 1
                    body.write(f"{count} {line}\n")
        body.write("*END\n")

    boundary = {part.instance for part in blocks}
    for net in top.spef.nets:
        pieces = [net_lines(top, net, boundary)]
        totals = [(net.total, top.cap_factor)]
        for part, block_net in segments[net.name]:
            pieces.append(net_lines(part, block_net, boundary))
            totals.append((block_net.total, part.cap_factor))
        emit(net.name, pieces, totals)
    for part in blocks:
        for net in part.spef.nets:
            if net.name in part.renumbered:
                continue
            emit(part.prefix + net.name, [net_lines(part, net, boundary)], [(net.total, part.cap_factor)])
    body.close()

    # runs of two modes at one corner can merge at once, so each writes aside and renames
    result = tempfile.NamedTemporaryFile("w", dir=folder, prefix=".flat.", delete=False)
    with result as handle:
        for line in top.spef.header:
            keyword = line.split()[0]
            if keyword == "*NAME_MAP":
                continue
            handle.write(line + "\n")
            if keyword == "*T_UNIT":
                handle.write("*C_UNIT 1 PF\n*R_UNIT 1 OHM\n")
        handle.write("\n*NAME_MAP\n")
        for name, index in writer.indices.items():
            handle.write(f"{index} {name}\n")
        handle.write("\n*PORTS\n")
        for name, rest in top.spef.ports:
            handle.write(" ".join([name] + rest) + "\n")
        with open(body.name) as source:
            shutil.copyfileobj(source, handle, 1 << 22)
    os.remove(body.name)
    os.chmod(result.name, 0o644)
    os.replace(result.name, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs="+", action="append", required=True, metavar=("SPEF", "INSTANCE"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        top_spef = Spef(arguments.top)
        layout = {key: top_spef.settings[key] for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")}
        if "*T_UNIT" not in top_spef.settings:
            raise SpefError(f"{arguments.top}: no *T_UNIT in the header")
        cap_unit, res_unit = CAP_UNITS["PF"], RES_UNITS["OHM"]
        top = Part(top_spef, "", "", cap_unit, res_unit)
        blocks = []
        for block in arguments.block:
            if len(block) < 2:
                raise SpefError(f"--block {block[0]} names no instance")
            spef = Spef(block[0])
            for key, value in layout.items():
                if spef.settings[key] != value:
                    raise SpefError(f"{block[0]}: {key} {' '.join(spef.settings[key])} differs from the top's")
            if spef.settings.get("*DESIGN_FLOW") != top_spef.settings.get("*DESIGN_FLOW"):
                raise SpefError(f"{block[0]}: *DESIGN_FLOW differs from the top's")
            for instance in block[1:]:
                blocks.append(Part(spef, instance, layout["*DIVIDER"][0], cap_unit, res_unit))
        segments = plan(top, blocks)
        write(top, blocks, segments, arguments.output)
    except SpefError as error:
        fail(str(error))

    merged = sum(len(pieces) for pieces in segments.values())
    print(f"flat_spef: {len(top_spef.nets)} top nets, {merged} block segments joined to them, "
          f"{len(blocks)} block instances, written to {arguments.output}")


if __name__ == "__main__":
    main()
