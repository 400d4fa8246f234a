#!/usr/bin/env python3
"""Power of the chip over the idle window of the workload.

usage: idle_power.py [TOP_IDLE_RUN ENGINE_IDLE_RUN ENGINE_RUN]

Each argument is a sign-off output folder. Sign-off's power of the top counts each engine at the power of
the engine's own run over the whole workload, so the chip's idle figure replaces those two terms by the
engine's idle-window figure. Without arguments the runs are those of RELEASE_VARIANT in build/signoff:
interlocka_idle, dfe_engine_idle and dfe_engine on base, and the same names with _eco after the level on eco.
"""
import json
import os
import sys

PARTS = ("clock", "sequential", "combinational", "macro", "pad")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"FAIL idle_power: {message}")
    sys.exit(1)


def figures(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}/report.json ({error})")
    values = report.get("figures", {})
    for key in ["power_mw", "workload_ns"] + [f"{part}_power_mw" for part in PARTS]:
        if not isinstance(values.get(key), (int, float)):
            fail(f"{folder}/report.json has no figure {key}")
    return values


def main():
    folders = sys.argv[1:]
    if not folders:
        variant = os.environ.get("RELEASE_VARIANT", "base")
        if variant not in ("base", "eco"):
            fail(f"RELEASE_VARIANT is {variant}, not base or eco")
        suffix = "_eco" if variant == "eco" else ""
        names = (f"interlocka{suffix}_idle", f"dfe_engine{suffix}_idle", f"dfe_engine{suffix}")
        folders = [f"build/signoff/{name}" for name in names]
        print(f"{variant}: {', '.join(folders)}")
        folders = [os.path.join(ROOT, folder) for folder in folders]
    if len(folders) != 3:
        fail("usage: idle_power.py [TOP_IDLE_RUN ENGINE_IDLE_RUN ENGINE_RUN]")
    top, engine_idle, engine = (figures(folder) for folder in folders)
    if top["workload_ns"] != engine_idle["workload_ns"]:
        fail(f"windows differ: top {top['workload_ns']} ns, engine {engine_idle['workload_ns']} ns")

    # the top's macro term holds both engines at their whole-workload power
    engines_counted = 2 * engine["power_mw"]
    if top["macro_power_mw"] < engines_counted - 1e-6:
        fail(f"top macro power {top['macro_power_mw']:.3f} mW is less than two engines at {engine['power_mw']:.3f} mW")
    macro = top["macro_power_mw"] - engines_counted + 2 * engine_idle["power_mw"]
    chip = top["power_mw"] - engines_counted + 2 * engine_idle["power_mw"]

    print(f"idle window {top['workload_ns']:.0f} ns")
    print(f"{'part':<14} {'chip_mw':>9} {'engine_mw':>10}")
    for part in PARTS:
        value = macro if part == "macro" else top[f"{part}_power_mw"]
        print(f"{part:<14} {value:9.3f} {engine_idle[f'{part}_power_mw']:10.3f}")
    print(f"{'total':<14} {chip:9.3f} {engine_idle['power_mw']:10.3f}")
    print(f"FIGURE idle_power_chip_mw {chip:.3f}")
    print(f"FIGURE idle_power_engine_mw {engine_idle['power_mw']:.3f}")
    print(f"FIGURE idle_window_ns {top['workload_ns']:.0f}")


if __name__ == "__main__":
    main()
