Interlocka-DFE design review
============================

This table keeps the faults that were shown in the plan before design work began, each with its failing case, the fix now in the specification and the test or run that covers it.
Rows 1 to 15 come from the first review of the plan and rows 16 to 18 from a second review of the same plan.
Rows 19 to 25 come from a review of the floorplan, clock, scan and fill changes made for top-route-4, worked against its sign-off data.
Rows 29 to 37 come from a review of the clock gating plan of release 1.1, worked from the requirements and the specification alone, and row 38 from the first sign-off bench run of its RTL.
Rows 39 to 56 come from a review of the release 1.2 plan for spare cells and its metal-only ECO, worked from the requirements and that plan alone, before any base or ECO run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - A configuration packet right after a sample packet reaches the registers byte by byte while that packet waits for its start, so the packet is equalized with mixed settings and its merge and output read the next packet's lengths.
     - serious
     - Configuration is committed in one cycle at its last byte, and each accepted sample packet captures a packet record that all its later phases use.
     - ``+test=config``
   * - 2
     - The update of symbol ``n`` runs after ``d[n]`` is written, when a 96-entry line no longer holds ``d[n-96]``, so feedback tap 95 adapts on the wrong decision.
     - serious
     - ``fb_line`` holds 97 decisions. The filter reads positions 0 to 95 and the update positions 1 to 96.
     - ``+test=workload`` at 96 feedback taps, bit-exact against the model in training and decision-directed symbols
   * - 3
     - The window of forward symbol 0 wraps to words 1009 to 1023 and that of the reverse engine's first symbol runs past ``N - 1``, so unwritten or stale words reach every coefficient through the update.
     - serious
     - ``sample_fetch`` reads only words 0 to ``N - 1`` and feeds zeros elsewhere, like the model, and the cursor position is fixed.
     - ``+test=short`` (a short packet after a long one), on RTL and netlists
   * - 4
     - A sample packet that loses its last byte never ends the receive phase, and every later sample packet is discarded until reset.
     - serious
     - A first byte during reception drops the open packet, sets the error bit and frees the buffers. Only a complete packet waiting for or in equalization causes a discard.
     - ``+test=malformed``, ``+test=discard``
   * - 5
     - With ``clk`` stopped, a release of ``rst_n`` lets the sample domain fill its FIFO, and the writer later starts in the middle of a packet.
     - serious
     - The ``smp_clk`` reset synchronizer is released by the synchronized core reset, so the sample domain never leaves reset before the core.
     - ``+test=resets``
   * - 6
     - Training blocks that cover the whole packet leave no data symbol, the output phase never ends and later packets are lost. Longer blocks make the data count wrap.
     - serious
     - Such a packet is dropped with the error bit set, and training lengths are clamped to 1,024.
     - ``+test=malformed`` (training equal to and longer than the packet, then a good packet)
   * - 7
     - Counted as the flow counts it, with each engine at its whole outline, the 760 x 920 um engine reached 58.5% and the top 66.5%, against 53%.
     - serious
     - Each level starts at 53% as its flow counts it. The engine is 840 x 920 um, the top core 2,380 um and the die 3.1 mm.
     - ``scripts/utilization.tcl`` at the first floorplan of each level
   * - 8
     - OCV below the common tap gives about 0.18 ns, a 0.3 ns early SRAM clock tap adds about 0.29 ns and the register spread about 0.35 ns, so the skew reaches about 0.8 ns against 0.6 ns.
     - serious
     - SRAM clock pins are tapped level with the flops, the skew budget is 0.2 ns of OCV and 0.4 ns of spread, and SRAM input hold is met with delay cells.
     - the clock tree run of each level, with insertion, skew and hold-buffer area per clock pin group from the clock script (not written yet)
   * - 9
     - ``done`` rose at the last decision while its soft output was still in the pipeline, and the reverse engine's last write (symbol 0) is the combiner's first read.
     - minor
     - ``done`` rises after the last write has left the partition, and ``soft_buffer`` changes owner only after the write reaches the SRAM.
     - ``+test=short`` and ``+test=workload``, checking symbol 0 of each packet against the model
   * - 10
     - A registered ``scan_en`` lags the top by one cycle at each switch between shift and capture, and a registered ``rst_n`` no longer asserts asynchronously.
     - minor
     - ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` pass the partition edge unregistered.
     - ``+test=resets`` (reset in mid-packet), and the scan shift simulation (not written yet)
   * - 11
     - A ``start`` in an odd cycle puts each engine's requests into the other's slots, and each engine receives the other's data.
     - minor
     - ``start`` clears the slot counter, and the engine with ``reverse`` high requests one cycle after the other.
     - ``+test=workload`` and ``+test=config``, with packets ending in odd and even cycles
   * - 12
     - At ``N_MULT`` = 2 the even and odd arbiter still gives an engine one word in two cycles, so a symbol takes about 390 cycles instead of 280.
     - minor
     - At ``N_MULT`` = 2 the engines get different channel SRAMs in every cycle. The planned ``N_MULT`` = 1 needs only the even and odd split.
     - ``FIGURE cycles_per_symbol`` of ``+test=workload`` at the chosen ``N_MULT``
   * - 13
     - A full packet that arrives while the previous output is held back by ``out_ready`` starts late and can miss 5.8 ms.
     - minor
     - The specification states that the latency figure assumes the previous output has been taken.
     - ``+test=latency`` at full receiver pace, ``+test=backpressure`` with a slow receiver (wait, no loss)
   * - 14
     - With its test clock mux in the central channel, ``smp_clk`` travels about 2.9 mm and reaches 1.5 to 2.5 ns of insertion, which uses up the 2 ns hold margin at the sample pins.
     - minor
     - The ``smp_clk`` mux and reset synchronizer sit beside the ``smp_clk`` pad, with less than 1 ns of insertion.
     - ``smp_clk`` insertion from the clock script (not written yet), and port hold at the fast corner in flat timing (not written yet)
   * - 15
     - The southwest region faced 3 of the 12 sample pads, the soft-output SRAMs covered the east pads, and a 15.5 um gap could not hold the trunk and 77 ``pb_*`` flops per engine.
     - minor
     - A 350 um southwest region, a free east band between the soft-output SRAMs, a 95 um west gap, and capture flops within 1 mm of wire of their pads.
     - ``scripts/check_floorplan.tcl`` in CI, and the port timing of the sign-off runs
   * - 16
     - With the feedback sum derotated together with the feedforward sum, a channel ``e^(j0.01n)(d[n] + 0.6 d[n-1])`` needs a rotating feedback tap, and LMS at step 0.01 lags it and leaves about 71% of the postcursor.
     - serious
     - Only the feedforward sum is derotated. Feedback is subtracted after derotation inside the decision loop, which still takes 5 of its 6 cycles, and the error is rotated back for the feedforward update only.
     - ``model/check_rotation.py``, which also shows the rejected variant failing, and the rotation case of ``+test=short``
   * - 17
     - The capture cycle (``test_mode`` high, ``scan_en`` low) was timed in neither mode, so hold from the FIFO read pointer on the core branch into the write-side synchronizer on the sample branch was unchecked.
     - serious
     - ``shift`` holds only ``test_mode`` and leaves ``scan_en`` free, so capture is timed at 25 MHz with every flop on ``clk`` and without the asynchronous exceptions. The clock mux, reset bypass and SRAM disable follow ``test_mode``.
     - sign-off timing in ``shift``, met in top-route-4 (setup +5.06 ns, hold +0.104 ns)
   * - 18
     - The order of the tail training block was not defined between the transmitter and the reverse engine, which could train on the wrong symbols.
     - serious
     - One training sequence ``g`` is defined and the tail block is sent time-reversed, so each engine meets ``g[0]``, ``g[1]`` and so on in its own order.
     - the model's transmitter, which builds packets from the specification independently of the RTL, and every bench case with a tail training block
   * - 19
     - Chain 2 leaves ``u_eng_rev`` ``scan_out[0]`` over about 1,000 um of unbuffered wire to the segment's first lockup latch, so the engine pin drives 443 fF and the latch input sees 2.84 ns of slew at slow against 2.507 ns. The route ECO sizes only standard cells and cannot mend it.
     - moderate
     - Fixed in ``scan_stitch.tcl``: the first lockup latch of each segment is placed at its engine's ``scan_out`` pin, so the pin drives a short wire and the latch's output is buffered by the flow's repair.
     - sign-off electrical (counted among the slew misses in ``signoff/pending``)
   * - 20
     - The decap cells fill every row, so the post-route ECO finds room for its cells only by removing them, and the Activ rule is still missed (33.1% against 35%).
     - moderate
     - Fixed. ``decap.tcl`` gives the rows within 30 um of every SRAM halo, which include the packet buffer channels, fill cells in place of decap cells, and ``activ_fill.py`` lays Activ and GatPoly fill outside the cells.
     - sign-off drc density, top-route-4
   * - 21
     - The engines' clock buffers sit at the engine pins and are fed from ``clk_trunk_1`` about 1.7 mm away. The buffer then takes 0.40 ns instead of the 0.12 ns assumed, the engine pin arrives 0.25 to 0.29 ns after its target, and the 247 fF on ``clk_trunk_1`` slows every later trunk stage by about 0.1 ns.
     - moderate
     - Not changed. The late engine pin is inside the skew budget (0.437 ns against 0.6 ns in top-route-6), and flat timing with both engines meets setup. Moving the buffer would move the engine's arrival that the top's hold repair and the engine's own hold margin were set against.
     - ``scripts/clock_report.tcl`` (skew 0.437 ns in top-route-4, within 0.6 ns)
   * - 22
     - The status registers move to the trunk's tap after the chains are stitched, so a chain changes clock branch at them without a lockup latch. Hold repair needed two ``sg13g2_dlygate4sd3_1`` on the next flop's scan input.
     - minor
     - Not changed. The cost is the two delay cells that hold repair adds, and shift hold is met at sign-off. Stitching after the tree would order the chains by the tree instead of by placement, which the segment split relies on.
     - sign-off hold in ``shift`` (met after repair)
   * - 23
     - The lockup latches after the engines are clocked from top tree leaves, not from the engine's clock, so the half cycle of hold margin lands on the latch-to-flop path, where it is not needed.
     - minor
     - Not changed. With the latch at the engine pin (row 19) the engine-to-latch path is a short wire, and shift hold on both paths is met at sign-off. A latch on the engine's clock net would add a load to the net that the engine's insertion is balanced on.
     - sign-off hold in ``shift`` (worst +0.104 ns at fast)
   * - 24
     - The flow mode leaves ``test_mode`` free, so ``scan_out`` is timed at the functional period with its 1 ns budget and shows -0.37 to -1.43 ns in every flow report, which hides the real worst slack.
     - minor
     - Fixed in the constraints: the flow mode gives ``scan_out`` the 36 ns of the shift period as an output delay of 4 ns less three 10 ns periods. Sign-off times it in ``shift`` at 40 ns and holds it low in ``func``.
     - flow reports of top-route-4
   * - 25
     - The floorplan notes and the lockup latch entry of the sign-off configuration still described the earlier fill cells, latch counts, status register clocking and chain order.
     - minor
     - Corrected in the floorplan notes and the sign-off configuration.
     - reading
   * - 26
     - The engine is signed off with a ``sg13g2_buf_4`` on its clock pin, but in the chip a ``sg13g2_buf_16`` beside the pin drives it. The weaker driver delays the register branch of the engine's tree more than the SRAM branch, so the engine alone read +0.065 ns of hold at the feedback coefficient SRAM's ``B_DIN`` while flat timing of the chip read -0.012 ns at fast.
     - moderate
     - Fixed in the engine's constraints: the flow builds the tree and repairs hold with a ``sg13g2_buf_16`` on ``clk``, and the engine's hold ECO repairs to a 0.15 ns margin.
     - ``scripts/flat_timing.tcl`` at fast in ``func`` and ``shift``
   * - 27
     - The ``clk`` pad's net ran at the trunk's double width (0.4 um) into the pad's 0.29 um Metal2 pin, so the wire overlapped the pad's own Metal2 beside the pin. Sign-off counted two shorts at (406.8, 3117.0) um, which the router did not, because the pad's obstruction and pin overlap there.
     - moderate
     - Fixed in ``clock_trunk.tcl``: the net from the pad keeps the default wire rule, and only the nets between trunk buffers get the double-width rule.
     - sign-off routing and lvs
   * - 28
     - The engine's metal fill used the platform's 5 x 2 um shapes 1 um from the wires, which left Metal2 at 17.6% over the engine and 14.6% in the chip's 800 um windows over the engines, against the kit's 25%.
     - moderate
     - Fixed in ``fill_rules.py``: smaller shapes down to 0.8 x 0.4 um at 0.45 um from the wires (the kit asks for 0.42 um), which fill Metal2 to about 33% over the engine.
     - the kit's density rules on the engine's GDS and in the chip's sign-off drc
   * - 29
     - The plan feeds each engine's gate about 2 ns ahead of the top's leaves. With the budget's 1.2 ns at the trunk tap and 3.0 ns at the leaves that point lies ahead of the tap, so the engine's flops would arrive late and push skew and insertion to their limits, and an engine register would pass two gates in series.
     - serious
     - Answered with measured figures. In top-route-8 the engines were already fed from the trunk (``clk_trunk_1``, 0.73 ns against a target of 0.83 ns), so the gate's delay moves the engine's flops later by about 0.25 ns, into the middle of the top's spread. The nesting rule now allows two gates on the way to an engine register, the top's engine gate and the group's gate, and none inside a level.
     - clock report per clock pin group on top-route-11 (insertion 3.5 ns, skew 0.6 ns)
   * - 30
     - A stopped engine's configuration pin registers hold the previous packet's values until the first gated edge, so a register that loads from them in every cycle holds the old value at N+2, when the engine acts on ``start``.
     - moderate
     - Answered in the specification. The only such registers are the pass geometry registers of ``eng_ctrl``, which are first read when the first pass starts, 128 cycles of coefficient initialization later.
     - ``+test=config`` (configuration changed between packets), as built and with every gate held open in ``scripts/clock_gate_check.sh``
   * - 31
     - With ``SCE`` on ``test_mode`` every gate is open in capture, so scan never observes a gate's enable, and a part with an engine gate stuck closed passes scan.
     - moderate
     - Not changed in release 1.1, which holds every gate open in shift and in capture and leaves stuck-at faults on the enables to functional test. Release 1.2 moves every ``SCE`` to ``scan_en`` as a metal-only ECO (ECO 2).
     - the chip testbench, in which a gate stuck closed stops an engine or loses a register's load; from release 1.2 ``scripts/scan_capture`` on the routed netlists
   * - 32
     - A short packet whose last byte arrives during the previous packet's output replaces the packet record that the output still uses.
     - moderate
     - Not a fault. Merge and output read only ``data_first`` and ``data_last``, which ``pkt_ctrl`` copies from the record at the end of equalization. The specification's packet phases said otherwise and are corrected.
     - ``+test=backpressure`` (the next packet is held while the previous output waits)
   * - 33
     - The last soft-output write could fall after ``equalizing`` falls if an engine raised its last ``so_we`` and ``done`` at the same edge.
     - minor
     - Not a fault. ``done`` is set from the registered ``so_we`` one edge after it, and ``pkt_ctrl`` clears ``equalizing`` one edge after it sees ``done``, so the last write is taken at the edge at which ``equalizing`` falls, with the enable of the cycle before.
     - an assertion in ``tb/clock_gate_tb.sv`` that no captured write is pending while ``equalizing`` is low
   * - 34
     - Reset asserts asynchronously, so a gate's enable may change close to a rising edge and give a short pulse on the engine's gated clock, which also reaches its coefficient SRAMs.
     - minor
     - Answered in the specification. Every register below is being reset at that moment, and the coefficient SRAMs are written again after the next ``start`` before they are read.
     - reading
   * - 35
     - Hold at a gate's enable is not met by construction: a gate with a small group stands close to its leaves, and its launching register may be clocked earlier within the skew.
     - minor
     - The specification no longer claims it. The flow repairs hold at the gates' enables like any other endpoint.
     - sign-off hold in ``func`` and ``shift`` at fast
   * - 36
     - The power estimate multiplied four packets of equalization into one packet's time.
     - minor
     - Corrected: 4 x 173 us of 1,108 us, 62%.
     - reading
   * - 37
     - The scan chain figures in the specification predate the measured flop counts.
     - minor
     - Replaced by the chain lengths of top-route-8.
     - ``scripts/scan_shift`` chain lengths
   * - 38
     - In the first gated RTL every run of the chip testbench stopped at the first packet. The simulator starts with reset already low, so a register with an asynchronous reset behind a closed gate never saw a falling reset or a clock edge, and held a random value (the committed ``ff_words`` read 0).
     - serious
     - Fixed in the RTL: every gate is also open while its level is in reset and at the first edge after it, through a ``resetting`` register on each level's root.
     - the chip testbench on RTL and on both netlists from random starts
   * - 39
     - The plan said that a scan unload shows the complement of the register's value at all 8 bits of ECO 1. After the ECO, bit 5 stores its value and only bit 7 stores the complement, so a pattern set built on that map mispredicts 4 of the 8 positions.
     - serious
     - Corrected: the polarity at the 8 positions flips against release 1.1, bit 5 now unloading its value and bit 7 its complement. An unload right after reset is unchanged, since every flop still resets to 0.
     - the scan capture test on the ECO'd netlists, and scan shift through every chain
   * - 40
     - ECO 2 cannot be told from release 1.1 by equivalence (both test controls low) nor by the shift test (``scan_en`` high), so a gate left on ``test_mode`` passes both.
     - serious
     - A scan capture test on the routed netlists holds each gate's ``GATE`` at 0 in turn and compares a load, capture and unload with the fault-free one. Every gate must be caught on the ECO'd layout.
     - ``scripts/scan_capture`` on the base and the ECO'd netlists
   * - 41
     - The engine's metal fill lies in its final database, and rerouted ECO nets would cross it.
     - serious
     - The ECO removes the engine's fill on the five signal metals before routing and lays it again after, with the base's rules. The top's metal fill is laid on the chip GDS as before.
     - sign-off drc on both ECO'd levels, and the frozen check
   * - 42
     - The plan listed the masks that the router happened to use, so the frozen layer check could never fail.
     - serious
     - The masks that may change are set before routing and listed in the ECO sign-off configurations. The rerouted nets' global routes stay on ``Metal2`` and ``Metal3``, but a trial on engine-route-8 showed that the detailed router also reroutes neighbours up to ``Metal5``, so ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4`` may change and the frozen table holds the base layers and ``TopVia1`` to ``TopMetal2``.
     - sign-off frozen on both ECO'd levels, and the layer-by-layer GDS comparison
   * - 43
     - A used spare flop could take the reset of another domain, and it lies in no scan chain.
     - serious
     - A spare flop takes the reset of the register's own domain, and an ECO that uses one records it as a register outside the chains, with its reason. Neither change of release 1.2 uses a spare flop.
     - sign-off crossings; the spare report lists the spare flops used
   * - 44
     - An unclocked spare flop is an unconstrained register for sign-off's timer, and at the top a spare flop on the clock root would get a branch of its own from clusters beside the pads while the skew stands at 0.577 ns of 0.6 ns.
     - serious
     - In the engine the spare flops join the clock port's net and the tree balances them. In the top they stay tied until the tree is built, and then join the nearest leaf net with room.
     - sign-off constrained and clocks; ``scripts/clock_report.tcl`` skew on the base
   * - 45
     - Each change was assumed to need two spare inverters a bit without reading the base netlist.
     - minor
     - The ECO script reads each bit's D and Q nets from the base database and keeps every scan-only load on Q. The uniform inversion takes 16 inverters, which the clusters near ``cfg_regs`` must hold, else NAND or NOR gates with joined inputs.
     - the ECO stage's log, the spare report, sign-off equiv
   * - 46
     - Equivalence needs the resynthesized netlist to store each changed bit in the same polarity as the ECO.
     - minor
     - ``files.synth`` is synthesized from the patched copy with the base's own synthesis settings, which store a reset-to-1 bit as its complement.
     - sign-off equiv on the ECO'd top
   * - 47
     - The engine is placed twice and changed once, so a stale engine view at the top would hide the new ``scan_en`` path to the gates.
     - minor
     - The top's ECO and its sign-off read the ECO'd engine's views, LEF and GDS, and the top's frozen check covers the top, while the engine's covers the engine.
     - sign-off of the ECO'd top, flat timing in ``shift``
   * - 48
     - A change needed in only one engine instance has no rule.
     - minor
     - It is made in the top around that instance's pins. Two engine masters with different metal are not planned.
     - reading
   * - 49
     - A spare flop far from its clock leaf lengthens that leaf and eats hold margin.
     - minor
     - An ECO that takes a spare flop uses a leaf net of the wanted branch within 100 um.
     - sign-off hold at fast, ``scripts/clock_report.tcl`` skew
   * - 50
     - A hold miss that the ECO creates at fast, for example an ``SCE`` moved onto a net near the root of the ``scan_en`` tree, cannot be repaired by the flow, since every repair adds a base-layer cell.
     - minor
     - The ECO stage runs no automatic repair. A miss is repaired with a spare delay cell placed in the path by connections, and setup at slow is checked again.
     - sign-off slack in both modes at both corners, sign-off frozen
   * - 51
     - The choice of a ``scan_en`` net for each gate looked at fanout alone.
     - minor
     - A ``test_mode`` buffer that drives only ``SCE`` pins moves as a whole by its input. Other pins take the nearest ``scan_en`` net with room whose driver lies within 150 um.
     - sign-off electrical, the ECO stage's log
   * - 52
     - Rerouted nets can break the antenna rule, and a diode is a base-layer cell.
     - minor
     - The ECO stage fails on any antenna violation, which is then repaired by routing.
     - the ECO stage's antenna check, sign-off antenna
   * - 53
     - A spare whose pins the router cannot reach would stop the ECO.
     - minor
     - The ECO takes the same kind from the next cluster within the level's limit.
     - the ECO stage's detailed routing report, sign-off drc and lvs
   * - 54
     - A cluster needs a logic 1 for a NAND used as an inverter or a forced select.
     - minor
     - Each cluster also holds one ``sg13g2_tiehi``.
     - the spare report
   * - 55
     - Spares must stay out of the project's own counts of hold buffers, clock sinks and chains.
     - minor
     - Every spare is named ``spare_*``. The hold buffer figure counts the repair's ``hold*`` cells only, against the logic area without the spares, and the chain trace starts at the scan inputs, which reach no spare.
     - ``scripts/clock_report.tcl`` and ``scripts/check_floorplan.tcl`` on the base
   * - 56
     - The distance rule does not say what is measured or at which stage.
     - minor
     - Distances are Manhattan, from each logic cell's centre to the centre of a full cluster, measured by ``scripts/spare_report.tcl`` on each level's final base database.
     - the spare report on both base layouts
