#!/usr/bin/env python3
"""Copy the engine's abstract views into the top's build folder for the flow.

A view written before the engine's clock tree exists (every clock_tree_path value zero) lumps all of the
engine's internal clock pins onto its clk port, about 6.3 pF. The routed engine drives them from its own
root buffer, so in such a view the clk capacitance is replaced by the input capacitance of sg13g2_buf_16
at the same corner. A view with a built tree is copied unchanged.

usage: engine_views.py SOURCE_DIR TARGET_DIR
"""
import os
import re
import shutil
import sys

CORNERS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "typ": "sg13g2_stdcell_typ_1p20V_25C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}


def root_buffer_capacitance(stdcell_lib):
    text = open(stdcell_lib).read()
    cell = text[text.index("cell (sg13g2_buf_16)"):]
    pin = cell[cell.index("pin (A)"):]
    return re.search(r"capacitance : ([0-9.]+);", pin).group(1)


def clock_pin_block(text):
    start = text.index('pin("clk")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise ValueError("unterminated clk pin")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    os.makedirs(target, exist_ok=True)
    shutil.copyfile(os.path.join(source, "dfe_engine.lef"), os.path.join(target, "dfe_engine.lef"))
    platform_lib = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    for corner, stdcell in CORNERS.items():
        name = f"dfe_engine_{corner}.lib"
        text = open(os.path.join(source, name)).read()
        start, end = clock_pin_block(text)
        block = text[start:end]
        insertion = [float(v) for v in re.findall(r'values\("([-0-9.]+)"\)', block)]
        if insertion and not any(insertion):
            capacitance = root_buffer_capacitance(os.path.join(platform_lib, stdcell))
            old = re.search(r"capacitance : ([0-9.]+)", block).group(1)
            block = re.sub(r"capacitance : [0-9.]+", f"capacitance : {capacitance}", block, count=1)
            text = text[:start] + block + text[end:]
            print(f"{name}: no clock tree in the view, clk capacitance {old} pF replaced by {capacitance} pF")
        else:
            print(f"{name}: clock tree insertion {max(insertion, default=0.0):.3f} ns, copied unchanged")
        # the source is named relative to the checkout, since the copy's content enters the top's stage
        # hashes, and an absolute path made a checkout at another path rebuild the whole top
        root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
        shown = os.path.relpath(os.path.realpath(source), os.path.realpath(root))
        if shown.startswith(".."):
            shown = os.path.relpath(os.path.abspath(source), root)
        with open(os.path.join(target, name), "w") as out:
            out.write(f"/* copied by flow/interlocka/engine_views.py from {shown}/{name} */\n")
            out.write(text)


if __name__ == "__main__":
    main()
