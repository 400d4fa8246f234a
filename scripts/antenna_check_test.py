#!/usr/bin/env python3
"""Runs scripts/antenna_check.py on four small layouts that this script draws, and fails unless it fails the
two bad ones and passes the other two.

Each layout is one gate of 0.25 um2 whose poly is joined through a contact to a Metal1 wire of 100 um2, a
cumulative Metal1 ratio of 400 against the rule's 200:
  bare      no diode on the net: must fail on Ant.b_Metal1
  late      a diode whose Metal1 island joins the wire only through Via1 and Metal2, so that the Metal1 etch
            charges the gate before the diode is joined: must fail on Ant.b_Metal1 (the kit's deck passes it)
  joined    the same diode joined by the Metal1 wire itself: must pass
  near      no diode and a wire of 52 um2, a ratio of about 210: must pass with the item standing

usage: scripts/antenna_check_test.py OUT_DIR (needs the klayout Python module, as $PYTHON_EXE has)
"""

import pathlib
import subprocess
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0)}


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def draw(path, diode, length=200.0):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_test")
    # transistor: Activ 2 x 0.5 um crossed by a 0.5 um poly line, a gate of 0.5 x 0.5 um
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 0.5)
    box(cell, layout, "GatPoly", 0.75, -0.5, 1.25, 2.0)
    # poly landing on field oxide with a contact and a Metal1 pad
    box(cell, layout, "GatPoly", 0.6, 1.5, 1.4, 2.3)
    box(cell, layout, "Cont", 0.92, 1.82, 1.08, 1.98)
    box(cell, layout, "Metal1", 0.7, 1.6, 1.3, 2.2)
    # the wire: 200 um of 0.5 um Metal1, or the given length
    box(cell, layout, "Metal1", 1.0, 1.8, 1.0 + length, 2.3)
    if diode:
        # n diffusion of 1 um2 with a contact and its own Metal1 island, 5 um past the wire's end
        box(cell, layout, "Activ", 206.0, 1.0, 207.0, 2.0)
        box(cell, layout, "Cont", 206.42, 1.42, 206.58, 1.58)
        if diode == "joined":
            box(cell, layout, "Metal1", 200.0, 1.3, 207.2, 2.3)
        else:
            box(cell, layout, "Metal1", 205.8, 1.3, 207.2, 2.3)
            # Via1 on the wire and on the island, joined by Metal2
            box(cell, layout, "Via1", 200.3, 1.95, 200.49, 2.14)
            box(cell, layout, "Via1", 206.3, 1.95, 206.49, 2.14)
            box(cell, layout, "Metal2", 200.0, 1.8, 207.0, 2.3)
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    check = pathlib.Path(__file__).with_name("antenna_check.py")
    expected = {"bare": False, "late": False, "joined": True, "near": True}
    failures = 0
    for name, passes in expected.items():
        gds = out / f"{name}.gds"
        if name == "near":
            draw(gds, None, 104.5)
        else:
            draw(gds, None if name == "bare" else name)
        result = subprocess.run([sys.executable, str(check), str(gds), "antenna_test", str(out / name),
                                 "--threads", "1", "--timeout", "600"], capture_output=True, text=True)
        print(result.stdout, end="")
        passed = result.returncode == 0 and "PASS antenna" in result.stdout
        flagged_metal1 = "FIGURE antenna_Ant.b_Metal1 1" in result.stdout
        if passes and not passed:
            print(f"FAIL antenna test: layout {name} should pass")
            failures += 1
        elif name == "near" and "FIGURE antenna_standing 1" not in result.stdout:
            print(f"FAIL antenna test: layout {name} should pass with one item standing")
            failures += 1
        elif not passes and (passed or not flagged_metal1 or "FAIL antenna" not in result.stdout):
            print(f"FAIL antenna test: layout {name} should fail on Ant.b_Metal1")
            failures += 1
        else:
            print(f"antenna test: layout {name} {'passed' if passed else 'failed'} as it should")
    if failures:
        sys.exit(1)
    print(f"PASS antenna test: {len(expected)} layouts")


if __name__ == "__main__":
    main()
