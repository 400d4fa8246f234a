#!/usr/bin/env python3
"""The kit's rule TM2.bR on a finished GDS: the space beside a TopMetal2 line wider than 5.0 um, over a
parallel run of more than 50.0 um, is at least 5.0 um.

Sign-off's DRC leaves the kit's recommended rules out, and the kit's own form of this rule, a separation of
TopMetal2 from its wide part, flagged nothing on two 10 um lines 4 um apart in a trial with this machine's
KLayout (the kit's run_drc.py on its topmetal2 table, and the same separation in a deck of its own). This
check takes that separation with shielding off (KLayout's transparent mode), which flags them. The values
are read from the kit's rule table (TM2_bR, TM2_bR_w, TM2_bR_cr).

usage: scripts/tm2_space_check.py GDS TOPCELL OUT_DIR [--timeout S]
       scripts/tm2_space_check.py --test OUT_DIR
           draws three layouts and fails unless the check fails the two whose 10 um lines stand 4 um apart
           (two rectangles, and two square rings) and passes the one whose lines stand 5 um apart

A failed or timed-out run, a missing or unreadable report or a missing rule value fails.
"""

import argparse
import json
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = """
source($input, $topcell)
report("TM2.bR", $report)
deep
tm2 = polygons(134, 0)
inductor = polygons(27, 0)
lines = tm2.not(inductor)
wide = lines.sized(-{half}.um).sized({half}.um)
lines.sep(wide, {space}.um, projection_limits({run}.um + 0.001.um, nil), transparent).output("TM2.bR", "{text}")
"""


def fail(message):
    print(f"FAIL tm2 space: {message}")
    return 1


def rule_values():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        return None
    table = pathlib.Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    if not table.is_file():
        return None
    rules = json.loads(table.read_text()).get("drc_rules", {})
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (KeyError, TypeError, ValueError):
        return None


def run(gds, topcell, out_dir, timeout):
    values = rule_values()
    if values is None:
        return fail("the kit's rule table with TM2_bR, TM2_bR_w and TM2_bR_cr was not found")
    space, width, run_length = values
    gds = gds.resolve()
    out_dir = out_dir.resolve()
    if not gds.is_file():
        return fail(f"no GDS {gds}")
    out_dir.mkdir(parents=True, exist_ok=True)
    text = (f"Min. space beside a line wider than {width} um, over a run of more than {run_length} um, "
            f"is {space} um")
    deck = out_dir / "tm2_space.drc"
    deck.write_text(DECK.format(half=width / 2, space=space, run=run_length, text=text))
    report = out_dir / "tm2_space.lyrdb"
    report.unlink(missing_ok=True)
    log = out_dir / "tm2_space.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}"]
    print("tm2 space: " + " ".join(command), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return fail(f"KLayout did not finish in {timeout} s (log {log})")
    if result.returncode != 0:
        return fail(f"KLayout exited with {result.returncode} (log {log})")
    if not report.is_file():
        return fail(f"KLayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        return fail(f"report {report} is not readable: {error}")
    if "TM2.bR" not in {node.findtext("name") for node in root.iter("category")}:
        return fail(f"report {report} has no category TM2.bR")
    items = root.find("items")
    if items is None:
        return fail(f"report {report} has no items section")
    found = items.findall("item")
    print(f"FIGURE tm2_bR {len(found)}")
    for item in found[:20]:
        value = next(iter(item.iter("value")), None)
        print(f"  TM2.bR in {item.findtext('cell')}: {(value.text or '')[:160] if value is not None else ''}")
    if found:
        return fail(f"{len(found)} edge pairs under {space} um beside TopMetal2 lines wider than {width} um "
                    f"in {gds} ({topcell})")
    print(f"PASS tm2 space: no edge pair under {space} um beside a TopMetal2 line wider than {width} um")
    return 0


def test(out_dir):
    import klayout.db as db

    out_dir = out_dir.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    def ring(x0, y0, x1, y1, width):
        outer = db.Region(db.Box(x0 * 1000, y0 * 1000, x1 * 1000, y1 * 1000))
        inner = db.Region(db.Box((x0 + width) * 1000, (y0 + width) * 1000, (x1 - width) * 1000,
                                 (y1 - width) * 1000))
        return outer - inner

    cases = (("lines_4um", False), ("rings_4um", False), ("lines_5um", True))
    failures = 0
    for name, passes in cases:
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("tm2_test")
        layer = layout.layer(134, 0)
        if name == "rings_4um":
            cell.shapes(layer).insert(ring(0, 0, 300, 300, 10))
            cell.shapes(layer).insert(ring(14, 14, 286, 286, 10))
        else:
            space = 5.0 if name == "lines_5um" else 4.0
            cell.shapes(layer).insert(db.DBox(0, 0, 300, 10))
            cell.shapes(layer).insert(db.DBox(0, 10 + space, 300, 20 + space))
        gds = out_dir / f"{name}.gds"
        layout.write(str(gds))
        status = run(gds, "tm2_test", out_dir / name, 600)
        if passes != (status == 0):
            print(f"FAIL tm2 space test: layout {name} should {'pass' if passes else 'fail'}")
            failures += 1
        else:
            print(f"tm2 space test: layout {name} {'passed' if passes else 'failed'} as it should")
    if failures:
        return 1
    print(f"PASS tm2 space test: {len(cases)} layouts")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", action="store_true")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("args", nargs="+")
    args = parser.parse_args()
    if args.test:
        if len(args.args) != 1:
            parser.error("--test takes OUT_DIR")
        sys.exit(test(pathlib.Path(args.args[0])))
    if len(args.args) != 3:
        parser.error("takes GDS TOPCELL OUT_DIR")
    gds, topcell, out_dir = args.args
    sys.exit(run(pathlib.Path(gds), topcell, pathlib.Path(out_dir), args.timeout))


if __name__ == "__main__":
    main()
