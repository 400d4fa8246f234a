# Interlocka-DFE

Interlocka-DFE is a four-channel bidirectional soft-combining decision-feedback equalizer for underwater acoustic modem receivers.
It stores each QPSK packet of up to 1,024 symbols from four hydrophone channels, equalizes it forward and time-reversed in two identical engines (32 T/2 feedforward taps a channel, 96 feedback taps, LMS adaptation and a second-order phase tracker), scales each direction's LLRs by its running error power, merges the directions by reliability and sends two soft bits per data symbol.
The chip is built in IHP SG13G2 with OpenROAD-flow-scripts at 100 MHz, from the chip top `interlocka` with its pad ring and the hardened partition `dfe_engine`, which is placed twice.

![Routed chip top, top-route-6](runs/top_routed.png)

The engine `dfe_engine` is signed off: `signoff run signoff/dfe_engine.toml` passes all 28 checks on engine-route-3 (SIGNOFF PASS).
The chip top `interlocka` is routed to GDS with seal ring, fill and decap cells (top-route-6) and passes 27 sign-off checks, setup and hold in both modes at every corner among them (SIGNOFF OPEN). Three stand in `signoff/pending`: slew and capacitance on 7 and 8 pins, two Metal2 shorts at the `clk` pad that appear after the route ECO, and the kit's density rules (Activ 33.1% against 35%, and metal under 25% in the windows over the engines).
The RTL is frozen at commit c10daaf. After freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per symbol, 64-symbol workload, at the ports | at most 560 | 270 | bench `+test=workload`, commit 499cd28; sign-off goal on top-route-6 |
| latency, 1,024 symbols, last byte to first output byte | at most 5,800 us | 2,744.8 us | bench `+test=latency`, commit 499cd28; sign-off goal on top-route-6 |
| decision loop | at most 6 cycles | 5 cycles | engine unit harness (not committed), RTL of commit 499cd28 |
| utilization at the first floorplan, engine | 53% | 53.15% | engine-route-2, `scripts/check_floorplan.tcl` |
| utilization at the first floorplan, top | 53% | 53.25% | top-route-4, `scripts/utilization.tcl` |
| engine sign-off, every check | SIGNOFF PASS | PASS, 28 checks | engine-route-3 |
| engine setup and hold, every mode and corner | no violation | +0.845 ns and +0.065 ns | engine-route-3 |
| top setup and hold, every mode and corner | no violation | +0.576 ns and +0.039 ns | top-route-6 |
| top slew, capacitance and fanout | no violation | 7 pins over slew, 8 over capacitance (slow) | top-route-6 |
| flat timing, both levels' netlists and SPEF | no violation | setup +0.576 ns; hold +0.100 ns slow, -0.012 ns fast (func, two SRAM pins inside the engines) | flat-timing-routed (top-route-4), the same in func on top-route-6 |
| clock insertion, pad to any flop or SRAM clock pin, slow | at most 3.5 ns | top 2.73 ns, engine 1.72 ns | top-route-6 and engine-route-3, `scripts/clock_report.tcl` |
| clock skew, every `clk` sink including SRAMs and both engines | at most 0.6 ns | 0.437 ns top, 0.185 ns engine | the same |
| hold buffers | under 10% of cell area | 8.05% top, 0.28% engine | the same |
| `smp_clk` insertion from the pin | at most 1 ns (specification budget) | 1.39 ns | top-route-6, `scripts/clock_report.tcl` |
| static IR drop | top 2%, engine 1% | pass | top-route-6 and engine-route-3, `signoff` ir |
| DRC, LVS | no violation | engine clean; top LVS clean, DRC density rules only, router checker 2 shorts | engine-route-3, top-route-6 |
| scan shift through every chain | every chain | 4 top chains of 1,432, 1,431, 1,431 and 1,431 flops, engine 1,132 and 1,131 | `scripts/scan_shift/run.sh` on the sign-off netlists of top-route-6 and engine-route-3 |
| no unknown control output after reset (Icarus) | none | none in 14,332 clk edges, RTL and routed netlists | `make xcheck`, `scripts/xcheck/run.sh --netlist` |
| testbench on RTL and netlists, both levels | every run passes | pass | engine-route-3 and top-route-6, `signoff` bench and gatesim |
| mutants, top | 85% of 30 and 70% of 20 | 26 of 30, 16 of 20 | mutants-2, commit 68351c8 |
| mutants, engine | 85% of 30 and 70% of 20 | 30 of 30, 15 of 20 | mutants-2, commit 68351c8 |
| coverage | 90% lines and branches | top 100% and 98.6%, engine 100% and 100% | `signoff --only coverage` (CI) |

Runs are recorded in [runs/](runs/README.rst).

## Documents

- `doc/spec.rst`, Interlocka-DFE specification: the plan, floorplan, clocking, power, budgets and their derivations.
- `doc/interface.rst`, Interlocka-DFE interface and arithmetic: ports, formats, registers and the bit-exact equalizer arithmetic.
- `doc/design_review.rst`, Interlocka-DFE design review: the review table.
- `model/README.rst`: the reference model and the testbench cases.

## Building and testing

The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3.

The test command is `make ci` (CI runs it through `.ci/run`).
It checks that the committed cases match the reference model, runs the testbench, coverage and mutants at both levels through `signoff`, runs the four-state check on the RTL, takes the engine through placement with its placed and floorplan checks, writes the engine's views from its global placement, synthesizes the top against them, and runs `signoff --early` on each level. A clean clone took about 8 minutes.

`make signoff` runs outside CI. It rebuilds both levels to GDS, runs `signoff` on the engine and then the top, and the project's own checks on the layouts: flat timing at slow and fast in both modes, the clock report of each level, scan shift through every chain, the four-state check on RTL and on the routed netlists, the floorplan checks and the utilization of each level.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine-place`, `make engine-abstract` | engine synthesis, floorplan, placement and its timing views from the routed engine |
| `make top-gds` | the top from synthesis to the finished GDS |
| `make ci` | the CI steps above |
| `make signoff` | every level to GDS, sign-off and the own checks |

Build results go to `build/`, which should be a link to a folder outside the checkout.
A stage is rerun only when the content of its inputs changes. `TOP_BUILD` moves the top's build folder, and `signoff run signoff/interlocka.toml -D top_build=FOLDER` signs off the top from there.

## Open items

Open sign-off items with their figures are listed in `signoff/pending`. Misses of the project's own checks and of specification budgets that `signoff` does not judge are listed here.

- Flat timing at the fast corner in functional mode reads hold -0.012 ns at two `B_DIN` pins of the feedback coefficient SRAM inside the engines, which pass at +0.065 ns in the engine's own run. The engine needs more hold margin at those pins.
- `smp_clk` reaches its registers 1.39 ns after the pin against the specification's 1 ns budget. Sign-off hold at the sample port passes.
- The kit's density rules are met neither by the engine's metal fill over the engines nor by the decap cells for Activ.
