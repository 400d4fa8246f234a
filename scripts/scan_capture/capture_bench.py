#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import trace_chains  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"


def fail(message):
    print(f"FAIL scan_capture: {message}")
    sys.exit(1)


# failures in the shared parser and tracer are reported as this check's
trace_chains.fail = fail


def lockup_only_paths(modules, module_name, prefix=""):
    """Gates whose clock reaches only scan lockup latches, which pass data in shift alone, when SCE holds the
    gate open: no capture can show such a gate's enable."""
    module = modules[module_name]
    loads = {}
    for cell, name, connections in module.instances:
        for pin, net in connections.items():
            loads.setdefault(module.find(net), []).append((cell, pin))
    paths = []
    for cell, name, connections in module.instances:
        name = name.lstrip("\\")
        if cell == GATE_CELL and "GCLK" in connections:
            clocked = [load for load in loads.get(module.find(connections["GCLK"]), []) if load[1] != "GCLK"]
            if clocked and all(load_cell.startswith("sg13g2_dllrq") for load_cell, _ in clocked):
                paths.append(prefix + name)
        elif cell in modules:
            paths += lockup_only_paths(modules, cell, f"{prefix}{name}.")
    return paths


def gate_paths(modules, module_name, prefix=""):
    paths = []
    for cell, name, _ in modules[module_name].instances:
        name = name.lstrip("\\")
        if cell == GATE_CELL:
            paths.append(prefix + name)
        elif cell in modules:
            paths += gate_paths(modules, cell, f"{prefix}{name}.")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--lockup-only", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = trace_chains.parse(arguments.netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    for port in ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in top.ports:
            fail(f"{arguments.top} has no port {port}")

    cache = {}
    lengths = []
    for bit in range(arguments.chains):
        length, inverted = trace_chains.trace(modules, arguments.top, bit, cache)
        if length == 0:
            fail(f"chain not stitched: scan_in[{bit}] reaches scan_out[{bit}] through no flop")
        lengths.append(length)
        print(f"chain {bit}: {length} flops{', inverted' if inverted else ''}")

    paths = gate_paths(modules, arguments.top)
    for name, module in sorted(modules.items()):
        own = sum(1 for cell, _, _ in module.instances if cell == GATE_CELL)
        print(f"gates in {name}: {own}")
    with open(arguments.gates, "w") as listing:
        listing.writelines(path + "\n" for path in paths)
    with open(arguments.lockup_only, "w") as listing:
        listing.writelines(path + "\n" for path in lockup_only_paths(modules, arguments.top))

    write_bench(arguments.bench, arguments.top, top, max(lengths), arguments.chains, arguments.patterns, arguments.seed)


def write_bench(path, top_name, top, longest, chains, patterns, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module scan_capture_tb;", ""]
    connections = []
    for name, (direction, width) in top.ports.items():
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"  reg {declared}{name} = 0;")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f"    .{name} ({name})")
    lines += ["", f"  {top_name} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        "  initial begin",
        "    clk = 1'b0;",
        "    forever #20.0 clk = ~clk;",
        "  end",
        "",
        f"  reg [{longest - 1}:0] load [0:{patterns - 1}][0:{chains - 1}];",
        f"  reg [{longest - 1}:0] unload [0:{chains - 1}];",
        f"  reg [{longest - 1}:0] expected [0:{patterns * chains - 1}];",
        "  reg compare;",
        "  reg differs;",
        "  string expected_file;",
        "  integer pattern;",
        "  integer cycle;",
        "  integer chain;",
        "",
        "  initial begin",
    ]

    # random loads, the same in every run
    for pattern in range(patterns):
        for chain in range(chains):
            lines.append(f"    load[{pattern}][{chain}] = {longest}'h{generator.getrandbits(longest):0{(longest + 3) // 4}x};")
    lines += [
        "",
        "    if ($test$plusargs(\"list_gates\")) begin",
        "      #1 $finish;",
        "    end",
        "",
        "    // a run given the fault-free unload stops at its first difference",
        "    compare = $value$plusargs(\"expected=%s\", expected_file);",
        "    if (compare) begin",
        "      $readmemh(expected_file, expected);",
        "    end",
        "",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    rst_n = 1'b0;",
        "    repeat (2) @(negedge clk);",
        "    rst_n = 1'b1;",
        "",
        f"    for (pattern = 0; pattern <= {patterns}; pattern = pattern + 1) begin",
        f"      for (cycle = 0; cycle < {longest}; cycle = cycle + 1) begin",
        "        @(negedge clk);",
        "        scan_en = 1'b1;",
        f"        for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "          unload[chain][cycle] = scan_out[chain];",
        f"          scan_in[chain] = pattern < {patterns} ? load[pattern][chain][cycle] : 1'b0;",
        "        end",
        "      end",
        "",
        "      if (pattern > 0) begin",
        f"        for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "          $display(\"UNLOAD %0d %0d %h\", pattern - 1, chain, unload[chain]);",
        "        end",
        "        differs = 1'b0;",
        f"        for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        f"          differs = differs | (compare && unload[chain] !== expected[(pattern - 1) * {chains} + chain]);",
        "        end",
        "        if (differs) begin",
        "          $display(\"CAPTURE DIFFERS\");",
        "          $finish;",
        "        end",
        "      end",
        "",
        "      // capture",
        f"      if (pattern < {patterns}) begin",
        "        @(negedge clk);",
        "        scan_en = 1'b0;",
        "      end",
        "    end",
        "",
        "    $display(\"CAPTURE DONE\");",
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
