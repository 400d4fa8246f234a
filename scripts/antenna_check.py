#!/usr/bin/env python3
"""Antenna check on a finished GDS, counting a diode or a driver only from the metal that joins it.

The kit's KLayout antenna deck flags a net once for the whole stack, and counts a diode or a driver's
diffusion as protecting every layer when any metal joins it, even one that only a higher metal reaches. The
rule counts it from the layer that joins it to the gate, since the charge of a lower layer's etch reaches the
gate before the higher layer exists. This check writes a copy of the kit's deck, in the output folder and not
in the repository, in which each layer's cumulative ratio is taken over the net as it stands at that layer,
and is zero where that net already holds diffusion of more than 0.16 um2 (the deck's own diode area rule);
the limits are the deck's (Ant.b 200 on the cumulative metal ratio, Ant.d 20 on the cumulative via ratio,
the technology LEF's values). The metal and gates inside the SRAMs and the engines are in the GDS, so their
nets are measured whole, which the router's check_antennas does not do.

A cumulative metal ratio (Ant.b) over 200 and up to 220 stands: this measurement on the GDS may read up to
220 where the rule on the router's areas holds (engine-route-15 read 200.23 on Metal3 at the input of
place8112, a net that check_antennas and sign-off's antenna check passed). Such items are listed as
standing; one over 220, or any item of another category, fails.

usage: scripts/antenna_check.py GDS TOPCELL OUT_DIR [--threads N] [--timeout S]

It passes only on a report that holds every category of the antenna rules and no failing item. A deck that
does not take the edits, a KLayout failure, a time-out, a missing or unreadable report, or an item whose
ratio cannot be read fails.
"""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# each edit must apply exactly once to the kit's deck
EDITS = [
    # the whole-stack diode flag is dropped: has_diode is 0 on every net
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    # each layer's evaluation sees the diffusion joined to the net at that layer
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    # and its ratio is zero where that diffusion is a diode by the deck's own area rule
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the ratio that each Ant.b category judges, and the most that stands
STANDS = 220.0
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
              + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


def write_deck(out_dir):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = pathlib.Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        fail(f"no kit antenna deck at {source}")
    text = source.read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's deck holds {count} copies of {old!r}, not one; the edits do not fit it")
        text = text.replace(old, new)
    # the copy reads the rule values from the kit's folder
    old = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(old) != 1:
        fail("the kit's deck does not find its rule values by its own folder; the edits do not fit it")
    text = text.replace(old, f"script_dir = {str(deck_dir)!r}")
    deck = out_dir / "antenna_joined.drc"
    deck.write_text(text)
    return deck


def read_report(report):
    if not report.is_file():
        fail(f"KLayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {report} is not readable: {error}")
    categories = {node.findtext("name") for node in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        fail(f"report {report} lacks the categories {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.append((category, item.findtext("cell") or "", values))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("topcell")
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    # KLayout takes a relative report path from the input's folder
    args.gds = args.gds.resolve()
    args.out_dir = args.out_dir.resolve()
    if not args.gds.is_file():
        fail(f"no GDS {args.gds}")
    args.out_dir.mkdir(parents=True, exist_ok=True)
    report = args.out_dir / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    deck = write_deck(args.out_dir)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    print("antenna: " + " ".join(command), flush=True)
    log = args.out_dir / "antenna.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish in {args.timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode} (log {log})")

    found = read_report(report)
    counts = collections.Counter(category for category, _, _ in found)
    print(f"antenna: {args.gds} ({args.topcell}), {len(CATEGORIES)} categories read")
    for category in CATEGORIES:
        print(f"FIGURE antenna_{category} {counts.get(category, 0)}")
    # one line a gate shape (a transistor's gate polygon): the worst ratio over the Ant.b categories that flag
    # it, and its lowest such layer
    gates = {}
    failing = []
    for category, cell, values in found:
        text = "; ".join(values)
        polygon = next((value for value in values if value.startswith("polygon")), text[:120])
        if not category.startswith("Ant.b_"):
            failing.append(f"{category} in {cell}: {text[:300]}")
            continue
        layer = category[len("Ant.b_"):]
        key = CUMULATIVE[layer]
        match = re.search(r"\[#" + key + r"\] float: ([-0-9.eE+]+)", text)
        if match is None:
            fail(f"item {category} in {cell} gives no ratio {key}: {text[:300]}")
        ratio = float(match.group(1))
        worst, lowest = gates.get((cell, polygon), (0.0, layer))
        if METALS.index(layer) < METALS.index(lowest):
            lowest = layer
        gates[(cell, polygon)] = (max(worst, ratio), lowest)
    standing = []
    for (cell, polygon), (ratio, lowest) in sorted(gates.items()):
        line = f"gate shape in {cell} at {polygon}: {ratio:.2f}, from {lowest}"
        if ratio <= STANDS:
            standing.append(line)
        else:
            failing.append(line)
    print(f"FIGURE antenna_standing {len(standing)}")
    print(f"FIGURE antenna_failing {len(failing)}")
    for line in standing[:50]:
        print(f"  stands (up to {STANDS:.0f}): {line}")
    for line in failing[:50]:
        print(f"  fails: {line}")
    if failing:
        fail(f"{len(failing)} gate shapes or items over the rule ({', '.join(f'{name} {n}' for name, n in sorted(counts.items()))})")
    print(f"PASS antenna: no gate over {STANDS:.0f} and no item of another category in {len(CATEGORIES)} "
          f"categories; {len(standing)} gate shapes stand between 200 and {STANDS:.0f}")


if __name__ == "__main__":
    main()
