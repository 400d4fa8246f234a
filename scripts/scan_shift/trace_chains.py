#!/usr/bin/env python3
import argparse
import re
import sys

# pins that pass the chain on, with a flag for a flop stage and one for an inversion
PASS_PINS = [
    (re.compile(r"sg13g2_s?dfr\w*"), "SCD", "Q", True, False),
    (re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*"), "A", "X", False, False),
    (re.compile(r"sg13g2_inv\w*"), "A", "Y", False, True),
    (re.compile(r"sg13g2_dllrq\w*"), "D", "Q", False, False),
    (re.compile(r"sg13g2_and2\w*"), "A", "X", False, False),
    (re.compile(r"sg13g2_and2\w*"), "B", "X", False, False),
    (re.compile(r"sg13g2_nand2\w*"), "A", "Y", False, True),
    (re.compile(r"sg13g2_nand2\w*"), "B", "Y", False, True),
    (re.compile(r"sg13g2_IOPadIn"), "pad", "p2c", False, False),
    (re.compile(r"sg13g2_IOPadOut\w*"), "c2p", "pad", False, False),
]


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0]
    return expression.replace(" ", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.alias = {}

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net


def parse(paths):
    modules = {}
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            module = Module(match.group(1))
            body = match.group(3)
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                words = statement.split(None, 1)
                if words[0] in ("input", "output", "inout"):
                    declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                    if not declaration:
                        fail(f"{path}: cannot parse '{statement[:80]}'")
                    for name in declaration.group(5).split(","):
                        width = None
                        if declaration.group(2):
                            width = (int(declaration.group(3)), int(declaration.group(4)))
                        module.ports[name.strip()] = (declaration.group(1), width)
                elif words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                    continue
                elif words[0] == "assign":
                    assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                    if not assignment:
                        fail(f"{path}: cannot parse '{statement[:80]}'")
                    left = net_name(assignment.group(1))
                    right = net_name(assignment.group(2))
                    module.alias[module.find(left)] = module.find(right)
                else:
                    instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                    if not instance:
                        fail(f"{path}: cannot parse '{statement[:80]}'")
                    connections = {}
                    for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                        expression = expression.strip()
                        if expression.startswith("{"):
                            # a bus pin joined to a concatenation, most significant bit first
                            elements = [e for e in expression.strip("{} \n").split(",")]
                            for index, element in enumerate(elements):
                                connections[f"{pin}[{len(elements) - 1 - index}]"] = net_name(element)
                        elif expression:
                            connections[pin] = net_name(expression)
                    module.instances.append((instance.group(1), instance.group(2), connections))
            modules[module.name] = module
    return modules


def build_loads(module):
    loads = {}
    for cell, name, connections in module.instances:
        for pin, net in connections.items():
            loads.setdefault(module.find(net), []).append((cell, name, pin, connections))
    return loads


def trace(modules, module_name, bit, cache):
    key = (module_name, bit)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    loads = build_loads(module)
    start = module.find(f"scan_in[{bit}]")
    target = module.find(f"scan_out[{bit}]")
    stack = [(start, 0, False, [])]
    seen = set()
    farthest = (0, "scan_in")
    while stack:
        net, flops, inverted, path = stack.pop()
        if net == target:
            cache[key] = (flops, inverted)
            return cache[key]
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin, connections in loads.get(net, []):
            step = None
            for pattern, input_pin, output_pin, is_flop, inverts in PASS_PINS:
                if pattern.fullmatch(cell) and pin == input_pin and output_pin in connections:
                    step = (connections[output_pin], flops + is_flop, inverted ^ inverts)
                    break
            if step is None and cell in modules:
                partition_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if partition_pin and f"scan_out[{partition_pin.group(1)}]" in connections:
                    inner_flops, inner_inverted = trace(modules, cell, int(partition_pin.group(1)), cache)
                    step = (connections[f"scan_out[{partition_pin.group(1)}]"], flops + inner_flops, inverted ^ inner_inverted)
            if step is not None:
                if step[1] > farthest[0]:
                    farthest = (step[1], name)
                stack.append((module.find(step[0]), step[1], step[2], path + [name]))
    fail(f"chain not stitched: {module_name} scan_in[{bit}] does not reach scan_out[{bit}] "
         f"(stops after {farthest[0]} flops, at {farthest[1]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    for port in ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in top.ports:
            fail(f"{arguments.top} has no port {port}")

    cache = {}
    chains = []
    for bit in range(arguments.chains):
        length, inverted = trace(modules, arguments.top, bit, cache)
        if length == 0:
            fail(f"chain not stitched: scan_in[{bit}] reaches scan_out[{bit}] through no flop")
        chains.append((length, inverted))
        print(f"chain {bit}: {length} flops{', inverted' if inverted else ''}")

    write_bench(arguments.bench, arguments.top, top, chains)


def write_bench(path, top_name, top, chains):
    longest = max(length for length, _ in chains)
    pattern_bits = 256
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, width) in top.ports.items():
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {declared}{name} = 0;" if kind == "reg" else f"  {kind} {declared}{name};")
        connections.append(f"    .{name} ({name})")
    lines += ["", f"  {top_name} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        "  initial begin",
        "    clk = 1'b0;",
        "    forever #20.0 clk = ~clk;",
        "  end",
        "",
        f"  reg [{pattern_bits - 1}:0] pattern [0:{len(chains) - 1}];",
        f"  integer lengths [0:{len(chains) - 1}];",
        f"  reg inverted [0:{len(chains) - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "  integer errors;",
        "  integer index;",
        "  reg expected;",
        "",
        "  initial begin",
    ]
    for bit, (length, inverted) in enumerate(chains):
        lines.append(f"    lengths[{bit}] = {length};")
        lines.append(f"    inverted[{bit}] = 1'b{int(inverted)};")
        seed = 0x9E3779B9 ^ (bit * 0x85EBCA6B)
        words = []
        for _ in range(pattern_bits // 32):
            seed = (seed * 1103515245 + 12345) & 0xFFFFFFFF
            words.append(f"{seed:08x}")
        lines.append(f"    pattern[{bit}] = {pattern_bits}'h{''.join(words)};")
    lines += [
        "    errors = 0;",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    rst_n = 1'b0;",
        "    repeat (2) @(negedge clk);",
        "    rst_n = 1'b1;",
        "",
        f"    for (cycle = 0; cycle < {longest + pattern_bits}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        f"      for (chain = 0; chain < {len(chains)}; chain = chain + 1) begin",
        "        index = cycle - lengths[chain];",
        f"        if (index >= 0 && index < {pattern_bits}) begin",
        "          expected = pattern[chain][index] ^ inverted[chain];",
        "          if (scan_out[chain] !== expected) begin",
        "            errors = errors + 1;",
        "            if (errors <= 10) begin",
        "              $display(\"SCAN mismatch chain %0d bit %0d: scan_out %b, expected %b\", chain, index, scan_out[chain], expected);",
        "            end",
        "          end",
        "        end",
        f"        scan_in[chain] = cycle < {pattern_bits} ? pattern[chain][cycle] : 1'b0;",
        "      end",
        "    end",
        "",
        "    if (errors == 0) begin",
        "      $display(\"SCAN PASS\");",
        "    end else begin",
        "      $display(\"SCAN FAIL %0d mismatches\", errors);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


if __name__ == "__main__":
    main()
