Interlocka-DFE specification
============================

Interlocka-DFE is a receiver back end for underwater acoustic modems.
It takes QPSK packets of up to 1,024 symbols from four hydrophone channels, stores each packet whole and equalizes it twice at the same time, once forward from its head training block and once time-reversed from its tail training block.
Each direction gives two LLRs and a reliability per symbol, and the two directions are merged by reliability before the result leaves the chip.
The chip is built in IHP SG13G2 at 100 MHz from two levels, the chip top ``interlocka`` with its pad ring and the hardened partition ``dfe_engine``, which is placed twice.

Ports, formats, configuration registers, resets as seen at the pins and the bit-exact arithmetic are defined in Interlocka-DFE interface and arithmetic, whose tables are not repeated here.

Data flow
---------

Samples enter on the west side through ``smp_rx`` and a clock-crossing FIFO.
``packet_writer`` assembles them into 64-bit words in four packet buffers, one per channel.
Both engines then read the buffers through a slot arbiter and write their soft outputs into two soft-output SRAMs.
``combiner`` merges the two directions into the forward SRAM, and ``out_formatter`` sends the merged LLRs out of the east side.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
     - Estimated cells
   * - ``smp_rx``
     - top
     - ``smp_clk``
     - input capture registers, FIFO write side
     - 300
   * - ``cdc_fifo``
     - top
     - both
     - 16 entries of tag and byte, Gray pointers, two-stage synchronizers
     - 300
   * - ``packet_writer``
     - top
     - ``clk``
     - framing, word assembly, packet buffer and configuration writes
     - 900
   * - ``cfg_regs``
     - top
     - ``clk``
     - configuration staging, committed registers, packet record
     - 600
   * - ``pkt_buffer``
     - top
     - ``clk``
     - four 1024x64 SRAM wrappers, engine slot arbiter, read pipeline
     - 2,000
   * - ``dfe_engine``
     - partition
     - ``clk``
     - one direction with its two coefficient SRAMs
     - 13,000 each
   * - ``soft_buffer``
     - top
     - ``clk``
     - two 1024x32 SRAM wrappers, port ownership by phase
     - 500
   * - ``combiner``
     - top
     - ``clk``
     - reliability-weighted merge
     - 1,500
   * - ``out_formatter``
     - top
     - ``clk``
     - output bytes, ``out_clk`` generation, ``out_ready`` handling
     - 400
   * - ``pkt_ctrl``
     - top
     - ``clk``
     - packet sequencer, resource ownership, status lines
     - 300
   * - ``clk_rst``
     - top
     - all
     - reset synchronizers, test clock mux
     - 200

Cell counts exclude buffers and tie cells.
The top holds about 7,000 cells of its own and each engine about 13,000, about 33,000 in all.

Inside ``dfe_engine`` the sequencer ``eng_ctrl`` steps through symbols and taps and generates the training sequence.
``sample_fetch`` issues the packet buffer requests, aligns the window and swaps the two samples of a word in the reverse direction.
``coef_mem`` holds the two 256x32 two-port SRAM wrappers, ``tap_mac`` the complex multiplier and accumulator, and ``lms_update`` the coefficient update.
``fb_line`` keeps the last 97 decisions. ``phase_track`` contains the derotator, the CORDIC and the loop filter.
``slicer``, ``err_est`` (running error power) and ``soft_out`` (LLR scaling and reliability) complete the direction.

Packet phases
-------------

A packet passes through four phases: receive, equalize, merge and output.
Each resource used by more than one unit has one owner in each phase, as tabulated in Interlocka-DFE interface and arithmetic, Packet sequence.
The packet buffers are free once both engines are done, so the next packet can be received while the previous one is merged and sent.
The soft-output SRAMs are held until the last output byte is taken, and equalization of the next packet waits for them.

A configuration packet is staged and committed in one cycle at its last byte.
At the last byte of each accepted sample packet ``pkt_ctrl`` copies the committed registers and the symbol count into the packet record, and the packet's equalization uses the record only.
At the end of equalization ``pkt_ctrl`` copies the first and last data symbol from the record (``data_first``, ``data_last``), and the merge and output use only that copy, so a following packet may replace the record while the previous one is merged and sent.

Throughput
----------

Throughput is set by ``N_MULT``, the number of complex 16x16 multipliers in each engine, which the requirements allow to be 1 or 2.
The design uses ``N_MULT`` = 1, that is four real multipliers per engine.

Each symbol is one fused pass over the feedforward taps.
For each tap the pass reads the coefficient, updates it with the previous symbol's error rotated back into the received frame, writes it back and multiplies the new value by its sample for the filter.
That is two multiplier cycles per tap. At ``W`` = 16 there are 32 taps per channel and 128 in all, so a pass takes 2 x 128 = 256 multiplier cycles.

The 96 feedback taps run beside the pass on an adder path.
Every decision is a QPSK point with components of +1 or -1, so both the feedback product and the feedback update are sums and differences of coefficient parts.
Even at two cycles per tap they take 192 cycles, inside the 256 of the feedforward pass.

Pipeline fill, the decision loop and the rotation of the error add about 44 cycles, so the target is about 300 cycles per symbol against the 560 allowed.

The update of symbol ``n`` and the filter of symbol ``n + 1`` together read ``W`` + 1 words per channel, which is 4 x 17 = 68 reads per pass.
An engine may read only in alternate cycles, so the reads take 136 cycles and do not limit the pass.

With ``N_MULT`` = 2 the alternate-cycle arbiter would deliver half the words that two multipliers need.
That setting would need the arbiter to give the two engines different channel SRAMs in every cycle (forward channel ``t`` mod 4, reverse channel ``(t + 2)`` mod 4) and is not planned.

Decision loop
-------------

The decision loop runs from the cycle in which the symbol's last feedforward product enters the accumulator to the cycle in which the decision is written into ``fb_line``.
It takes 5 of the 6 cycles allowed.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - last product enters the accumulator
   * - 2
     - derotation multiply of ``y`` by ``cs`` and ``sn``
   * - 3
     - derotation add and saturation to 18 bits
   * - 4
     - feedback sum subtracted, saturation to 16 bits
   * - 5
     - slice and write into ``fb_line``

Only the feedforward sum is derotated. The feedback sum is subtracted after derotation, so the feedback taps see a fixed channel and need not follow the phase rotation.
The error is rotated back for the feedforward update only, and the feedback update uses the error as it is.

The rotation of the error, the CORDIC for the next symbol, the error power and the soft output with its divider all run outside the loop, in the pipeline fill or beside the next pass.
The feedback sum takes its last term in cycle 3, two cycles after the last feedforward product, and is complete before cycle 4 subtracts it.
``scripts/decision_loop.sh`` counts the loop on the RTL in both engines for every symbol of its runs and fails above 6 cycles.

Latency
-------

Latency counts from the last byte of a packet at the sample port to the end of its merge.

.. list-table::
   :header-rows: 1

   * - Step
     - Limit
     - Planned
   * - start
     - 300 cycles
     - 300 cycles
   * - equalization, per symbol
     - 560 cycles
     - 300 cycles
   * - merge, per symbol
     - 3 cycles
     - 2 cycles
   * - 1,024 symbols
     - 300 + 560 x 1,024 + 3 x 1,024 = 576,812 cycles, 5.77 ms
     - 300 + 300 x 1,024 + 2 x 1,024 = 309,548 cycles, about 3.1 ms

The merge takes two cycles per symbol because the combiner reads and writes the forward soft-output SRAM in alternate cycles.
The limit of 5.77 ms lies within the 5.8 ms required.

These figures hold when the receiver has taken the previous packet's output before the packet's last byte arrives, because equalization cannot start until the soft-output SRAMs are free.
At full receiver pace an output of ``D`` data symbols is ``2D`` bytes at one byte per 40 ns ``out_clk`` cycle, so even a 1,024-symbol packet with no training leaves in 2 x 1,024 x 40 ns, about 82 us.
A full packet takes 32,768 ``smp_clk`` cycles (1.64 ms) to arrive, so at full receiver pace the previous output is gone long before a following full packet is complete.
A short packet that follows closely can still wait for the previous output, and its latency then includes that wait.

A sample packet that begins while a packet waits for or is in equalization is discarded.
The transmitter must therefore leave the start and equalization time of one packet between its last byte and the first byte of the next, about 3.1 ms at 1,024 symbols with the planned design.

Floorplan
---------

Utilization is counted at each level as its own flow counts it, standard cells and macros over core area, where the top counts each engine at its whole outline.
Both levels start at 53%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Read clock to data, slow
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - 263,946
     - 7.27 ns
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 96,267
     - 5.25 ns
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 416.64 x 336.46
     - 140,183
     - 7.25 ns

Engine outline
~~~~~~~~~~~~~~

An engine holds two coefficient SRAMs, 2 x 96,267 = 192,500 um2, and about 13,000 cells at an average of about 16.66 um2, 216,600 um2.
At 53% the 409,100 um2 needs 771,900 um2 of core.
The width is set by the coefficient SRAM with its 40 um halos, 702.83 + 80 = 783 um, and is rounded up to 840 um to leave room for the west and east pin rows.
The height is then 771,900 / 840 = 919 um, rounded to 920 um, and 840 x 920 um gives 52.9%.

The feedforward SRAM lies along the north edge (R0, pins facing down) and the feedback SRAM along the south edge (MX, pins facing up).
With their halos they take 2 x (136.97 + 40) = 354 um of the height, which leaves a band of about 566 um for the logic between them.
Packet buffer pins are on the west edge, soft-output pins on the east edge, and clock, reset, test and control pins on the south edge.

Top core and die
~~~~~~~~~~~~~~~~

The top holds four packet buffers (4 x 263,946 = 1,055,800 um2) and two soft-output SRAMs (2 x 140,183 = 280,400 um2), 1,336,100 um2 of SRAM in all.
With two engines of 772,800 um2 each and about 7,000 cells of its own (116,600 um2) the total is 2,998,300 um2.
At 53% that needs 5,657,200 um2, a square core of 2,378 um, rounded to 2,380 um (52.9%).

Each side of the die adds the platform's 70 um seal-ring offset, the 70 um bond pad, the 180 um pad and a 40 um band for the core ring, 360 um in all.
The die is therefore 2,380 + 2 x 360 = 3,100 um square.
A pad row is 3,100 - 2 x (140 + 180) = 2,460 um long between the corner cells, and its 16 pads of 80 um take 1,280 um of it.

These are first estimates.
The first synthesis of each level gives the real cell area, and the outlines and coordinates are corrected from it at the first floorplan.

Measured sizes
~~~~~~~~~~~~~~

The first synthesis counted far more engine logic than planned.
The eight 16 x 16 multipliers (four for the taps, four for derotation and error back-rotation), the 512-flop sample ring and the 97-position feedback line set the size, and none of them can be dropped without losing function.
``N_MULT`` is already at its lowest accepted value, so the planned size is corrected here: about 31,700 logic cells an engine and about 4,600 for the top, about 68,000 in all, against the 33,000 first planned.
The outlines follow from the same 53% rule.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - Measured
     - Run
   * - engine logic cells, without synthesis buffers
     - 13,000
     - 31,655
     - engine-place-2
   * - engine cell area, placed
     - 216,600 um2
     - 449,900 um2
     - engine-place-2
   * - engine outline (die)
     - 840 x 920 um
     - 1,060.1 x 1,158.9 um
     - engine-route-2
   * - engine utilization at the first floorplan
     - 53%
     - 53.15%
     - engine-route-2
   * - top cell area, without engines, at the first floorplan
     - 116,600 um2
     - 130,299 um2
     - top-route-4
   * - top core and utilization
     - 2,380 x 2,380 um, 52.9%
     - 2,714.9 x 2,714.0 um, 53.25%
     - top-route-4
   * - die
     - 3,100 x 3,100 um
     - 3,437 x 3,437 um
     - top-route-4

The region table below keeps the plan's coordinates for the planned core. The flow places each region by the same rules relative to the measured core and engine outline, with one addition: the packet buffers and the engines stand 60 um further east, and the strip west of the packet buffers is left to routing. Over an SRAM only Metal5 is free, and it runs east-west, so without the strip every net between the packet buffer channels had to pass the west gap or the pad ring.

Regions
~~~~~~~

Coordinates are in um from the southwest corner of the top core.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - southwest region
     - x 0 to 880, y 0 to 350
     - ``smp_rx``, ``cdc_fifo``, ``packet_writer``, the ``smp_clk`` test clock mux and the ``smp_clk`` reset synchronizer
   * - west column
     - x 0 to 785, y 350 to 2,032
     - the four packet buffers in two facing pairs, the lower SRAM of each pair mirrored so that its pins face up, with 120 um channels at y 686 to 806 and 1,576 to 1,696 for the read registers
   * - west gap
     - x 785 to 880
     - the vertical run of the clock trunk, and the top's ``pb_*`` flops beside the engines' west pins
   * - centre column
     - x 880 to 1,720
     - ``u_eng_rev`` (MX) at y 195 to 1,115 and ``u_eng_fwd`` (R0) at y 1,265 to 2,185
   * - central channel
     - x 880 to 1,720, y 1,115 to 1,265
     - clock trunk tap, ``pkt_ctrl``, ``cfg_regs``, ``clk_rst``, and the engines' south-edge pins, which face the channel in both orientations
   * - east column
     - x 1,760 to 2,380
     - the two soft-output SRAMs above and below a free band at y 980 to 1,400, with their pins facing the band, which holds ``soft_buffer``, ``combiner`` and ``out_formatter``
   * - north strip
     - x 0 to 880, y 2,032 to 2,380
     - clock entry from the northwest pad and the first trunk stages

Each packet buffer pair spans 2 x 336.46 + 120 = 793 um, so the pairs fill y 350 to 1,143 and 1,240 to 2,032.
The 40 um halos on both sides of a channel leave a 40 um band for the read registers.
Packet buffer pins reach the engines' west edges over less than 1.2 mm of wire.

With the sample pads packed towards the southwest corner, the twelve of them at 80 um reach from about y -40 to y 920.
The farthest is about 570 um above the southwest region, so every capture flop lies within 1 mm of wire of its pad.

As built
~~~~~~~~

The final databases of release 1.1 (engine-route-8 and top-route-11) have the outlines and macro places below, read from their ``6_final.odb``, and the same as in the two earlier release runs (engine-route-6 and top-route-9, engine-route-7 and top-route-10).
They are the same as in release 1.0, because the clock gates changed no outline and the macro placement scripts place by the same rules.
Coordinates are in um. Outlines count from the die's southwest corner, macro boxes from the core's.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - ``dfe_engine``
     - 0, 0 to 1,060.12, 1,158.91
     - 10.08, 11.34 to 1,049.76, 1,145.34
   * - ``interlocka``
     - 0, 0 to 3,437.00, 3,437.00
     - 360.00, 362.88 to 3,074.88, 3,076.92

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Box in the core
     - Region
   * - ``u_eng_fwd``
     - R0
     - 939.84, 1,432.62 to 1,999.96, 2,591.53
     - centre column
   * - ``u_eng_rev``
     - MX
     - 939.84, 125.03 to 1,999.96, 1,283.94
     - centre column
   * - ``u_pkt_buffer.u_sram_0``
     - MX
     - 60.42, 517.86 to 844.90, 854.32
     - west column, lower pair
   * - ``u_pkt_buffer.u_sram_1``
     - R0
     - 60.42, 971.46 to 844.90, 1,307.92
     - west column, lower pair
   * - ``u_pkt_buffer.u_sram_2``
     - MX
     - 60.42, 1,406.16 to 844.90, 1,742.62
     - west column, upper pair
   * - ``u_pkt_buffer.u_sram_3``
     - R0
     - 60.42, 1,863.54 to 844.90, 2,200.00
     - west column, upper pair
   * - ``u_soft_buffer.u_sram_rev``
     - MX
     - 2,298.66, 808.92 to 2,715.30, 1,145.38
     - east column, below the band
   * - ``u_soft_buffer.u_sram_fwd``
     - R0
     - 2,298.66, 1,568.70 to 2,715.30, 1,905.16
     - east column, above the band
   * - ``u_coef.u_fb_sram`` (engine)
     - MX
     - 336.85, 0.00 to 1,039.68, 136.97
     - south edge of the engine core
   * - ``u_coef.u_ff_sram`` (engine)
     - R0
     - 336.85, 997.03 to 1,039.68, 1,134.00
     - north edge of the engine core

The measured core is 2,714.9 um square against the plan's 2,380 um, so every region lies further out than the plan's table, by the same rules.
The packet buffer bands between the pairs run at y 854 to 971 and 1,742 to 1,864 in the core, and the central channel between the engines at y 1,284 to 1,433.
The band between the soft-output SRAMs runs at y 1,145 to 1,569.

Pad ring
--------

The package is a 64-pin QFN with 16 pads per side.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - west
     - ``smp_data[7:0]``, ``smp_tag[1:0]``, ``smp_valid``, ``smp_clk``
     - one VDD/VSS pair, one IOVDD/IOVSS pair
   * - east
     - ``out_data[7:0]``, ``out_valid``, ``out_sop``, ``out_clk``, ``out_ready``
     - one VDD/VSS pair, one IOVDD/IOVSS pair
   * - south
     - ``rst_n``, ``status[1:0]``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - one VDD/VSS pair, one IOVSS
   * - north
     - ``clk``
     - four VDD/VSS pairs, four IOVDD, three IOVSS

This gives seven core pairs and six IOVDD and six IOVSS pads.
``clk`` takes the first north slot from the northwest corner, a position inherited from the single-channel predecessor.
The west signal pads are packed towards the southwest corner, with ``smp_clk`` among them, and the east signal pads are centred on the free band of the east column.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - pad ``clk``
     - 10 ns
     - 40 ns
   * - ``smp_clk``
     - pad ``smp_clk``
     - 50 ns, asynchronous to ``clk``
     - replaced by ``clk`` through its test clock mux
   * - ``out_clk``
     - generated on the ``out_clk`` port, ``clk`` divided by 4
     - 40 ns
     - not used

Clock uncertainty is 0.3 ns for setup and 50 ps for hold, with 5% OCV, at every corner and in both modes.

Core clock tree
~~~~~~~~~~~~~~~

``clk`` enters beside the northwest corner, far from its loads.
A buffered trunk on Metal4 and Metal5, at the default wire width, runs east along the north strip and south in the west gap to a tap in the central channel, about 2.2 mm in all, with five ``sg13g2_buf_16`` at up to 600 um apart.
Every clock net of the top is routed on Metal4 and Metal5, whose resistance is a quarter of the lower layers'.
From the tap, the tree drives the two packet buffer channels, the southwest region and the east column.
Each engine's clock pin is fed from the trunk at the point whose arrival lies the engine's own insertion (from its abstract) ahead of the top's leaves, so that the engine's flops line up with the top's.

SRAM clock pins are tapped level with the flops.
An earlier tap would help the SRAM input hold but would use more skew than the budget leaves.
IHP's fanout limit of 8 also binds clock buffers, so leaf clusters have at most 8 sinks.

.. list-table::
   :header-rows: 1

   * - Budget, slow corner with OCV
     - Planned
     - Limit
   * - pad and trunk
     - 1.2 ns
     -
   * - top distribution
     - 0.8 ns
     -
   * - engine tree
     - 1.0 ns
     -
   * - insertion, pad to any flop or SRAM clock pin
     - 3.0 ns
     - 3.5 ns
   * - OCV below the common tap
     - 0.2 ns
     -
   * - spread between sinks
     - 0.4 ns
     -
   * - skew, all ``clk`` sinks including SRAMs and both engines
     - 0.6 ns
     - 0.6 ns

The OCV share follows from the 1.8 ns below the tap derated by 5% early and late, 1.8 x 0.1 = 0.18 ns.

Skew is measured as the late arrival of the latest sink against the early arrival of the earliest, less the late-minus-early difference at the deepest tree node that the two share (``scripts/clock_report.tcl``).
An engine counts with its own tree from its view, derated 5% late at its latest sink and 5% early at its earliest.
The engines' clock pins are fed from the trunk ahead of the tap, so a pair of an engine sink and a top register shares only the pad and the first trunk buffer, and the OCV on the rest of the trunk and on the engine's own tree is not given back.
The budget's split into 0.2 ns of OCV below a common tap and 0.4 ns of spread therefore does not hold for the engines' sinks.
At slow the core skew with OCV reads 0.661 ns in top-eco-6 and on its base top-route-17 (release 1.4), over the limit of 0.6 ns, between ``u_soft_buffer.u_sram_rev`` ``A_CLK`` (2.936 ns late) and ``u_packet_writer.pb_write_data[58]`` (2.065 ns early), with 0.211 ns given back at ``clkbuf_0_clk_tap_regs``, and the sinks spread over 0.597 ns without OCV.
Release 1.3 read 0.718 ns (top-eco-5), between the latest sink of ``u_eng_rev`` (2.862 ns late) and ``u_soft_buffer.fwd_we_q`` (2.037 ns early), with 0.108 ns given back at ``clk_trunk_buffer_0``.
The limit is not met.

Sample clock
~~~~~~~~~~~~

``smp_clk`` passes its test clock mux at the west edge of the core and drives a small local tree in the southwest region.
The packet buffers' halos cover the core edge in front of the pad, so the mux stands about 150 um below it, in the first free row.
The port's 2 ns minimum input delay is its only hold margin, so the tree is kept short instead of balanced with ``clk``.

The insertion budget is 1.5 ns from the pin to any ``smp_clk`` register at the slow corner, as ``scripts/clock_report.tcl`` measures it.
It follows from the sample port's hold check at the fast corner, where the data reaches the capture registers 2.13 ns after the clock edge (2 ns of board delay, 0.13 ns of pad and wire) and the registers need 0.10 ns of hold and 0.05 ns of uncertainty.
Hold is therefore met for any fast-corner insertion below about 1.98 ns.
In top-route-6 the insertion was 1.38 ns at slow and 0.58 ns at fast, a ratio of 0.42, and flat timing read 1.60 ns of hold slack at the sample port at fast.
A slow-corner insertion of 1.5 ns gives about 0.63 ns at fast and leaves more than 1.3 ns of hold margin, so the first plan's 1 ns aim is not needed.
Sign-off times the port's hold at the 2 ns minimum input delay in every run.

Output clock
~~~~~~~~~~~~

``out_clk`` is generated by a divider flop in ``out_formatter`` and leaves through its pad.
The output registers run on ``clk`` and change one ``clk`` cycle after ``out_clk`` rises.

Clock gating
~~~~~~~~~~~~

Release 1.0 clocked every register on every ``clk`` edge, and clock and sequential power were 55 of the chip's 75.3 mW on the workload.
Most engine registers load once per symbol (about 270 cycles) or once per tap, and each engine is idle while a packet is received and while the directions are merged and sent.
Release 1.1 stops the clock of such register groups, and of each whole engine while it has no pass to run.

Every gated clock comes from the wrapper ``clock_gate`` (``rtl/common``), which holds one ``sg13g2_slgcp_1``.
The cell's latch takes the enable while ``CLK`` is low and passes the next rising edge only if the enable was high.
Its test enable ``SCE`` is driven by ``scan_en``, so every gate is open in shift cycles and follows its enable in the capture cycle.

Rules
^^^^^

- Each gate's enable is made from the enables that its registers already use, and every register keeps its own enable logic.
  A closed gate therefore only removes edges in which release 1.0 would have held the register, and function, cycles per symbol and latency do not change.
- The whole-engine gate and the top's phase gates are the one exception, because their groups also hold registers that load in every cycle.
  For each of them the specification gives the phase outside which none of its registers is read before it is loaded again (see the tables below).
- No enable depends on a register of its own group, because a closed gate would then never open again.
  An enable may come from another gated group only if that group holds it low whenever its own gate is closed.
- A group has at least 16 registers.
  The gate costs 30.8 um2, about half a scan flop, and its clock pin loads the tree like about two flop clock pins, so a smaller group saves too little.
- Registers on the ports of a level stay on that level's root clock, so that the port budgets, which are measured from the mean register clock arrival, keep their meaning.
  At the engine these are the pin registers, the request registers and the soft-output registers; at the top, the output port registers and the status registers.
- Inside a level every gate stands at the first level below the root, and no gate drives another gate.
  An engine register therefore passes at most two gates, the top's gate on the engine's clock pin and its group's gate.
- Every gate is also open while its level is in reset and at the first edge after it, through a ``resetting`` register on the root that reset sets and the first edge clears.
  Registers then see clock edges during reset as in release 1.0, which a simulator needs when reset is already low at its first instant and so never falls.
- The ``smp_clk`` domain is not gated. Its insertion budget of 1.5 ns has no room for a gate (top-route-8 measured 1.391 ns), and its 180 registers run at one fifth of ``clk``.

Engine groups
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Gate
     - Unit
     - Registers
     - Flops
     - Enable
     - Open
   * - ``u_fetch.ring_slot[K].u_gate``, K = 0 to 7
     - ``sample_fetch``
     - ring word K
     - 64 each
     - ``issued[5]`` and ``write_slot`` = K
     - once per 8 fetched words
   * - ``u_line.u_gate``
     - ``fb_line``
     - ``valid``, ``neg_i``, ``neg_q``
     - 291
     - ``start`` or ``shift``
     - once per symbol
   * - ``u_ctrl.u_gate_symbol``
     - ``eng_ctrl``
     - ``symbol_r``, ``finishing``, ``prbs``
     - 26
     - ``start`` or ``tail_stage[4]``
     - once per symbol
   * - ``u_mac.u_gate_acc``
     - ``tap_mac``
     - ``acc_i``, ``acc_q``
     - 80
     - ``acc_en``
     - about half the cycles of a pass
   * - ``u_lms.u_gate_sum``
     - ``lms_update``
     - ``sum_i``, ``sum_q``
     - 48
     - ``pass_go`` or ``fb_stage[3]``
     - one cycle per feedback tap
   * - ``u_phase.u_gate_operands``
     - ``phase_track``
     - ``operand_a_i``, ``operand_a_q``, ``operand_b_0``, ``operand_b_1``
     - 68
     - ``tail[0]``, ``tail[4]``, ``tail[5]`` or ``load_ratio``
     - four cycles per symbol
   * - ``u_phase.u_gate_loop``
     - ``phase_track``
     - ``error_ff``, ``freq``, ``theta``
     - 80
     - ``start``, ``tail[5]`` or ``tail[6]``
     - two cycles per symbol
   * - ``u_phase.u_cordic.u_gate``
     - ``cordic``
     - ``negate``, ``x``, ``y``, ``z``
     - 55
     - ``go`` or ``busy``
     - 15 cycles per symbol
   * - ``u_slicer.u_gate``
     - ``slicer``
     - ``z``, ``error``, ``phase_error``
     - 82
     - ``start``, ``load_z`` or ``decide``
     - two cycles per symbol
   * - ``u_err.u_gate``
     - ``err_est``
     - ``energy``, ``power``
     - 32
     - ``start``, ``load_energy`` or ``update``
     - two cycles per symbol
   * - ``u_soft.u_gate_divider``
     - ``soft_out``
     - ``remainder``, ``quotient``
     - 34
     - ``divide`` or ``busy``
     - 17 cycles per symbol

These groups hold 1,308 of the engine's 2,263 flops.
The rest stay on the engine's root: port registers, the sequencer's counters and pipelines, ``operand_x``, the multiplier products, the coefficient SRAM read registers, ``y_rot`` and ``fb_wdata``.
Most of these load in every cycle of a pass and have no enable of their own, and the whole-engine gate stops them between packets.

Whole-engine gate
^^^^^^^^^^^^^^^^^

Each engine's ``clk`` pin is driven through a gate in the top, ``u_gate_eng_fwd`` or ``u_gate_eng_rev``, whose enable is ``pkt_ctrl``'s ``equalizing``.
``equalizing`` rises at the same edge as ``eng_start`` (edge N), so the first gated edge, N+1, is the one at which the engine takes ``start`` into its pin register.
The configuration pins have been static since the packet record was captured, and the configuration pin registers load them at N+1 as well.
The only registers that load from those pin registers in every cycle are the pass geometry registers of ``eng_ctrl`` (``pass_len``, ``ff_off``, ``ff_end``, ``fb_off``), which hold the previous packet's values until N+2 and are first read when the first pass starts, after 128 cycles of coefficient initialization.
It falls one edge after both engines show ``done``.
By then both engines are quiet.
Their last symbol's tail, divider and soft-output write are over, ``so_we`` is low again, and every register that loads in each cycle holds a value that no longer changes.
The engine's clock therefore stops in a state that release 1.0 would also hold until the next ``start``.

While an engine is stopped its pin registers do not follow the top.
``pb_rdata_q`` is read only five cycles after the engine's own request, and the configuration pin registers reload at the ``start`` edge, so neither is read stale.
After reset the engine runs only for the first edge and then stops until its first ``start``, with the registers that have a reset at their reset values.
The engine's free-running parity counter ``cycle_odd`` and the top's slot counter ``fwd_slot`` are both cleared by ``start``.

The gate stands beside the engine's ``clk`` pin, ahead of the engine's ``sg13g2_buf_16`` clock driver, and post-CTS feeds it from the tree net whose arrival lies the engine's own insertion, the gate and the driver ahead of the top's leaves.
In top-route-8 the engines' buffers were already fed from the trunk, at ``clk_trunk_1`` with 0.73 ns of arrival against a target of 0.83 ns. With the gate's delay the point moves one trunk stage up: in top-route-9 both gates are fed from ``clk_trunk_0``, at 0.59 ns against a target of 0.55 ns.
No register group straddles the engine boundary: the whole-engine gate sits in the top and gates the engine's clock pin, and every group inside the engine has its gate and its enable inside the engine.

Top groups
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Gate
     - Unit
     - Registers
     - Flops
     - Enable
   * - ``u_cfg_regs.u_gate_staging``
     - ``cfg_regs``
     - staged values, ``staged_flag``, ``staged_clear``
     - 64
     - ``stage_write``, ``commit`` or ``abort``
   * - ``u_cfg_regs.u_gate_committed``
     - ``cfg_regs``
     - committed registers
     - 54
     - ``commit``
   * - ``u_cfg_regs.u_gate_record``
     - ``cfg_regs``
     - packet record
     - 65
     - ``capture``
   * - ``u_packet_writer.u_gate_config``
     - ``packet_writer``
     - ``cfg_high``, ``cfg_address``, ``cfg_value``
     - 28
     - ``value_byte``
   * - ``u_pkt_buffer.u_gate_read``
     - ``pkt_buffer``
     - engine request capture and ``fwd_rdata``, ``rev_rdata``
     - 152
     - ``equalizing``
   * - ``u_soft_buffer.u_gate_capture``
     - ``soft_buffer``
     - soft-output address and data capture
     - 68
     - ``equalizing``
   * - ``u_soft_buffer.u_sram_fwd.u_gate``, ``u_sram_rev.u_gate``
     - ``sram_1024x32``
     - read data register
     - 24 each
     - ``merging`` or ``outputting``
   * - ``u_combiner.u_gate``
     - ``combiner``
     - every register
     - 125
     - ``merging``

The last four are phase gates.
The packet buffers' read data registers (4 x 64 flops) stay on the root clock, although they too are read only while equalizing.
They stand in the 40 um bands between the packet buffers, and in the first trial of release 1.1 the trees of their gated clocks did not fit there beside the SRAM input delay cells, so detailed placement failed.
The packet writer's word assembly registers (76 flops, enable ``sample_store``) stay on the root clock as well. They lie beside the write pins of all four packet buffers, and the tree behind their gate reached 2.52 to 2.96 ns in that trial, against 2.20 to 2.75 ns for every other clock pin.
The packet buffers are read only by the engines during equalization, and a request and its read data are used only inside that phase.
The soft-output capture registers are written into the SRAMs only while ``equalizing`` and ``fwd_we_q`` or ``rev_we_q`` are high, and the two ``we`` registers stay on the root clock.
The soft-output SRAMs are read only by the combiner in ``merging`` and by ``out_formatter`` in ``outputting``.
The combiner samples its ``start`` at the edge after ``merging`` rises, and its ``done`` falls at the edge at which ``merging`` falls, the last edge that its gate passes, so it stops with ``reading``, ``pipe`` and ``done`` low.
``out_formatter``, ``pkt_ctrl``'s phase registers, ``smp_rx``, ``cdc_fifo`` and ``clk_rst`` are not gated.

Tree and timing
^^^^^^^^^^^^^^^

Each gate is a sink of the root tree and the root of its group's own tree.
The tree builder builds the gated trees first and counts their insertion at the gate's clock pin, so gated and free registers are balanced within the skew budget of 0.6 ns, and the placer puts each gate beside its group.
Insertion, skew and hold-buffer area are reported for each clock pin group (the top's free and gated flops, SRAM clock pins, each engine's free and gated flops, ``smp_clk``).

The tree builder balances on placement estimates, which at the top put the extremes elsewhere than the routed wires do: in top-route-12, 4_cts read the free registers at 3.09 to 4.02 ns with the crossing FIFO latest, and the routed top 2.247 to 2.898 ns (a core skew of 0.652 ns) with the packet buffer channel's leaves latest and a lockup latch and a register hung on a branch net earliest.
So the top's first repair round on extracted wires levels the free registers of ``clk`` (``flow/interlocka/clock_level.tcl``).
It takes the densest 0.48 ns window over the free and gated registers' arrivals at slow.
A leaf whose registers lie late gets its buffer fed from the nearest net of the tree within 150 um that has room and brings the whole leaf inside the window, and a register still outside moves to the nearest leaf net within 150 um that has room and whose registers all lie inside.
Each move keeps 0.1 ns of setup slack on the paths that it shortens, and the trunk's nets and the tap are never edited.
The moved nets are routed again in that round, and the second round repairs hold on their extraction.

A gate's latch closes at the rising edge at its own clock pin, which comes earlier than its group's leaves by the insertion of the tree below it.
The enable must settle by the period less that insertion, the uncertainty and the latch setup.
At the slow corner a group gate's tree is under 1 ns, which leaves about 8.6 ns after the launching register's clock.
The engine gate's insertion below it is the engine's own (1.46 ns in the view of engine-route-5) plus the driver, about 1.7 ns, which leaves about 7.9 ns for ``equalizing``, a register in the central channel beside both gates.
Every enable is one or two gates from its registers.
Hold at a gate's enable is usually large, because the launching register is clocked later than the gate, but a gate with a small group stands close to its leaves and the launching register may be clocked early within the skew, so the flow repairs hold at the gates' enables like any other endpoint.
Sign-off times each gate's enable as a gating check at the slow and fast corners in both modes.

Resets
^^^^^^

A gate keeps no state across a cycle, because its latch is reloaded at every low phase of the clock.
While reset is asserted every gate is open. At the first edge after it the ``resetting`` registers clear, the registers that make every enable are at their reset values, so every gate closes and each engine is stopped until its first ``start``.
The asynchronous resets reach all registers whether their clock runs or not.
Reset asserts asynchronously, and a gate's enable may then change close to a rising edge of its clock, which can give a short pulse on the gated clock in that one cycle.
Every register below is being reset at that moment, and the coefficient SRAMs below an engine's gate are written again by the next ``start`` before they are read, so such a pulse does no harm.
A reset in mid-packet clears ``equalizing`` and stops both engines with their datapath registers frozen.
Those registers have no reset in release 1.0 either, and the next ``start`` reloads every one of them before it is read, exactly as after a complete packet.

Decision loop
^^^^^^^^^^^^^

The loop's registers (``acc_i`` and ``acc_q``, the derotation operands, ``y_rot``, ``z`` and ``fb_line``) keep the enables they had, and the gates add no stage and no delay to their data paths.
The loop stays at 5 cycles.

Expected power
^^^^^^^^^^^^^^

The workload sends four 64-symbol packets, each taking about 102 us to arrive and 64 x 270 cycles (173 us) to equalize, so each engine is in equalization for 4 x 173 = 691 us of the run's 1,108 us, 62%.
The whole-engine gate removes the clock and sequential power of the other 38%, and the groups above stop 58% of the engine's flops for most of each pass.
The estimate is about 15 mW for each engine against 28.7 mW, and about 48 mW for the chip against 75.3 mW, before the top's groups.

Test
^^^^

The locked testbench runs unchanged on RTL and netlists.
``scripts/clock_gate_check.sh`` runs the workload, configuration and reset cases twice, once as built and once with every gate held open, and compares every output byte and the cycle in which it leaves.
It also prints the fraction of edges that each gate passes, and fails if a gate never closes or never opens in the workload.
A run with one enable held low is seen to fail it.

Resets
------

``rst_n`` asserts asynchronously in both domains.
Its release passes a two-stage synchronizer on ``clk`` in ``clk_rst``, and the synchronized core reset is then released through a second two-stage synchronizer on ``smp_clk`` beside the sample pads.
The sample domain therefore never leaves reset before the core, and the sample port accepts nothing while either domain is in reset.
Each engine receives the synchronized core reset on its ``rst_n`` pin, unregistered.
The minimum ``rst_n`` length and the behaviour of each domain while the other is in reset are given in Interlocka-DFE interface and arithmetic, Resets.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - low
     - low
     - functional clocks
   * - ``shift``
     - high
     - free
     - every flop on the ``clk`` pad at 25 MHz

``shift`` covers both the shift cycles and the capture cycle (``test_mode`` high, ``scan_en`` low), so capture paths are timed with every flop on ``clk`` and without the asynchronous exceptions of ``func``.
The ``smp_clk`` test clock mux, the reset synchronizer bypass and the SRAM disable are all controlled by ``test_mode``.
``scan_en`` selects the scan path of each scan flop and drives the test enable ``SCE`` of every clock gate (Clock gating).

Scan uses four chains. Chains 0 and 1 run through ``u_eng_fwd`` and chains 2 and 3 through ``u_eng_rev``, two in each engine.
The top's flops are split by location into four segments, each inserted after its engine's ``scan_out`` pin, so that the engines' inputs stay as the RTL connects them.
A lockup latch joins each change of clock branch along a chain, and no chain ends on the first stage of a synchronizer.
In top-route-8 the chains held 1,432, 1,431, 1,431 and 1,431 registers, of which 1,132 or 1,131 lie in the engine. The clock gates are not scan cells and do not change these lengths.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a change found after tape-out can be made in metal alone.
A cluster holds the cells below, four ``sg13g2_tielo`` ties for their inputs and one spare ``sg13g2_tiehi``. It takes 225.0 um2 and leaks 3.1 nW at typical.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``sg13g2_inv_2``
     - 4
     - an inverted output, and the inversions around a register whose reset value changes
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a gate added in a control path, or an inverter with both inputs joined
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an enable or a set and clear term
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or a register's hold loop
   * - ``sg13g2_buf_4``
     - 1
     - a setup or fanout repair
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold repair
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register, with a reset value of 0, or of 1 with an inverter at D and at Q as synthesis builds it

Clusters are inserted after global placement, over each level's logic, by ``flow/common/spares.tcl``.
It counts the logic cells in 25 um bins and places each cluster at the bin that covers the most cells still farther than the insertion reach from any cluster, until none is left.
The insertion reach is three quarters of each level's limit, so that the 25 um bins and legalization cannot take a cell past the limit.
In the top a cluster goes first to a bin clear of macros and blockages whose cells fill less than 40% of it, since a cluster takes 36% of a bin, and only where no such bin reaches the logic to another bin away from the core's edge.
The packet buffer channels between the SRAMs are nearly full, and clusters there, or at a channel's dead end by the core's edge, left no room for the repair at global route (DPL-0036 in two trials).
In the top a second pass, after the clock tree is built, covers the cells that the first pass could not see with the same reach and bins, counting the clusters already placed: the clock trunk, built just before the tree, and the repeaters of the placement repair on long pad nets.
Without it, top-route-12 had its first trunk buffer 996.6 um and the repeater ``wire4453`` on a scan input 466.3 um from the nearest cluster.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit, any logic cell to a full cluster
     - Insertion reach
     - Clusters
     - Spare cells, share of logic cells
     - Worst distance
   * - ``dfe_engine``
     - 150 um
     - 112 um
     - 62
     - 868, 2.31% of 37,655
     - 124.9 um
   * - ``interlocka``
     - 300 um
     - 225 um
     - 49 (43 after global placement, 6 after the tree)
     - 686, 6.56% of 10,461
     - 372.0 um, not met

The figures are those of engine-route-15 and top-route-17, release 1.4's base, read by ``scripts/spare_report.tcl`` on the final databases; engine-route-10, -11 and -13 read the same as the engine, and top-route-13, -14 and -16 355.6 um at ``hold5065``.
The top misses its limit on a cell that the flow adds after both passes: ``hold5098``, a hold buffer that the repair after the tree puts beside an engine pin (the forward engine's ``pb_rdata[15]``) in the gap west of the forward engine.
In top-route-12, with the first pass alone, the clock trunk's first buffer lay 996.6 um and a repeater on a scan input 466.3 um from the nearest cluster; the second pass covers both.
Moving the repair's new cells toward their drivers, to within 250 um of a cluster, failed legalization at global route in the packet buffer channel (base trial 6 in the run record).
A third pass after that repair met the limit (239.5 um, 50 clusters, top-route-15), and that base signed off, but the top's ECO on it broke the antenna rule on ``net4589``, a ``scan_en`` net that the ECO does not touch and that the detailed router rerouted without the base's Metal5 jump (374.17 against 200).
The third pass was therefore taken out again, and the miss stands until the ECO's routing keeps untouched nets' wiring.

Distances are Manhattan, from a cell's centre to the centre of a cluster's spare cells, and every standard cell but fill, decap and the spares counts as logic.
The top needs more clusters than its logic share suggests, because its logic lies in separate channels between the SRAMs and the engines, with a few buffers beside the pads.
``scripts/spare_report.tcl`` counts the spares by kind, used and left, and the worst distance, and fails below 1% or beyond the limit.

Every spare input is tied low, the flop's ``RESET_B`` too, so that a spare flop is held at 0 and no spare output toggles.
Each tie drives at most seven inputs, within the library's fanout limit of 8.
A spare flop must be clocked, because sign-off's timer counts an unclocked register as unconstrained.
The spare flops stay on a tie until the tree is built, and ``post_cts.tcl`` then puts each on the nearest leaf net with room under the fanout limit, a gated leaf within 150 um first, since a gated leaf is idle for most of the workload.
On the clock port's net the tree built branches of its own for them, and the engine drew 14.45 mW against 13.98 mW in a trial.
In engine-route-9, 42 of the 62 spare flops lie on gated leaves, the farthest 194 um from its leaf buffer. In top-route-12, 19 of 43 do, the farthest 766 um from its leaf buffer, and the top's clock step gives such an outlying flop a buffer of its own, as for any outlying register.
The top's second-pass clusters beside the clock trunk lie where the tree has no leaf (1004 um from the nearest in a trial, where the flop's own buffer made it arrive 0.19 ns after the latest free register), so a spare flop over 300 um from its clock driver and within 100 um of a trunk buffer is clocked from that buffer's output instead, as the status registers are from the tap; it has no data path, and the clock report counts it with the tap's registers.
Each spare flop adds about 3 fF of clock load.
An ECO that takes a spare flop moves its ``CLK`` to a leaf net of the wanted branch within 100 um, and its ``RESET_B`` to a buffer of the reset of the register's own domain.
The clusters are inserted after the scan chains are stitched, so no spare lies in a chain.
Spare gates, ties and their nets are ``dont_touch``, which keeps them out of timing, slew and hold repair.
The spare flop is not ``dont_touch``, because the tree builder stops on such a flop, but its inputs other than ``CLK`` carry only tie nets, which repair does not buffer.
The global placement check of CI notes the tied spare flops and leaves them to the tree.

Metal-only ECOs
---------------

Release 1.2 is the release 1.1 design with spare cells in its base layers, plus two changes made in metal on that base (ECOs 1 and 2).
Release 1.3 adds two more in the engine, on the same base, which mend the equalizer's start (ECOs 3 and 4).
The RTL, model and test changes stand as patches in ``eco/``, which make applies to a copy of the tree.
A scripted stage at each level starts from the base's final database and makes the changes by connecting spares and moving pins between nets.
It adds, removes, moves and resizes no base-layer cell, fill included.

.. list-table::
   :header-rows: 1

   * - ECO
     - Change
     - Level
     - Cells and nets
     - Spares
   * - 1
     - ``TRAIN_HEAD`` and ``TRAIN_TAIL``, and the packet record's copies, reset to 128 symbols
     - ``interlocka`` (``cfg_regs``)
     - bits 5 and 7 of ``train_head``, ``train_tail``, ``rec_train_head`` and ``rec_train_tail``: 8 flops, their 8 D nets and 8 Q nets
     - 16 inverters
   * - 2
     - every clock gate's ``SCE`` moves from ``test_mode`` to ``scan_en``
     - both (18 gates in each engine, 11 in the top)
     - 29 ``SCE`` pins (18 in the engine and 11 in the top) leave the ``test_mode`` buffer nets for ``scan_en`` buffer nets
     - none, or a ``sg13g2_buf_4`` where no ``scan_en`` net near a gate has room under the fanout limit
   * - 3
     - at ``FF_WORDS`` = 1 the window's word offset ``a`` is 0
     - ``dfe_engine`` (``sample_fetch``, ``eng_ctrl``)
     - the 3 loads of ``W[0] ^ W[1]`` (nets ``_17307_`` and ``net8139``) that lead only to the fetch address, the fetch request and the start cursor move to that term AND ``W[4:1] != 0``
     - 2 NOR gates, 1 inverter, 1 ``sg13g2_a21oi_1``, and 1 ``sg13g2_buf_4`` that takes two loads of ``ff_words_q[3]``, which was at the fanout limit
   * - 4
     - the reverse engine starts its cursor on tap ``2a``
     - ``dfe_engine`` (``eng_ctrl``)
     - the start cursor's compare reads ``init_count[0] ^ reverse_q`` through a copy of the NAND gate that took ``init_count[0]``
     - 1 inverter, 1 ``sg13g2_mux2_1``, 1 NAND gate

A register that resets to 1 is built by synthesis as a reset-to-0 flop that stores the complement, with an inverter at D and one at Q.
ECO 1 therefore inverts the polarity that each of the 8 bits stores: bit 5 stored the complement of its value and now stores the value, bit 7 the reverse.
Each bit takes one spare inverter between its D net and the D pin, and one between the Q pin and the functional loads of its Q net.
The next flop's ``SCD`` stays on the Q pin itself, so the scan chains shift as before and do not invert.
A scan unload shows the stored bit, so the polarity at these 8 positions flips against release 1.1: bit 5 now unloads its value, and bit 7 its complement.
Every flop still resets to 0, so an unload right after reset is unchanged.
The spares are taken from the clusters nearest ``cfg_regs``, inverters first and then NAND or NOR gates with their inputs joined.

ECO 2 changes no cell.
A ``test_mode`` buffer whose loads are all gate ``SCE`` pins has its input moved to the nearest net of the ``scan_en`` buffer tree, which keeps its wiring to the gates.
Every other ``SCE`` pin moves to the nearest ``scan_en`` net that drives fewer than 8 pins and whose driver lies within 150 um.
A ``test_mode`` buffer left without loads stays in place with its input connected.
In ``shift`` the new paths run from the ``scan_en`` pad or pin to the gates' latches, and sign-off times them there, because ``scan_en`` is free in that mode.
In ``func`` both ``scan_en`` and ``test_mode`` are low, so the gates see the same value as before.

ECOs 3 and 4 follow the RTL's change, which only the registers of the fetch address, the fetch request and the start coefficient see.
The ECO script finds the loads in the fan-out cone of ``ff_words_q[0]`` (or ``init_count[0]``) whose own cones lead only to those registers, on nets whose cones also lead elsewhere, and evaluates each such net over the 32 values of ``W``.
A net whose value at ``W`` = 1 must change is 1 there, and the script checks that its new value is its old value AND ``W[4:1] != 0`` at every ``W`` before it moves the loads.
For ECO 4 the one load in ``init_count[0]``'s cone that leads to the start coefficient moves to a spare copy of its gate, whose ``init_count[0]`` input takes ``init_count[0] ^ reverse_q`` from a spare inverter and multiplexer.
A spare input goes on the net itself where that net drives fewer than 8 pins, else on a net of its buffer tree near the spare with room, else on a spare ``sg13g2_buf_4`` that takes two of the net's loads.
The configuration registers are static during a packet, so the new gates sit on paths that change only between packets.
Sign-off's equivalence check proves the ECO'd netlist against the patched RTL synthesized with the base's settings.
The engine is changed once and placed twice, so both instances take its ECO'd layout, and the top's ECO reads the ECO'd engine views.

The ECO routes the nets whose pins changed, with their global routes on ``Metal2`` and ``Metal3``.
The detailed router also reroutes untouched neighbours in the boxes where it repairs spacing, on any signal metal up to ``Metal5``, so the masks that may change are set before routing to ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4``.
The ECO's sign-off configuration freezes the base layers and the layers above ``Metal5`` (``TopVia1`` to ``TopMetal2``) in its ``[frozen]`` table, so a change on any of them fails the check.
No supply net changes shape on any layer, and the base layers and the two top metals stay as they are.
The chip's own Activ and GatPoly fill is a base layer too, so the ECO'd chip GDS takes the base's finished fill unchanged instead of computing it again; computed again it follows the outlines of the router's new via cells, and 42 Activ and 13 GatPoly fill shapes changed in top-eco-1.
The engine's own metal fill is removed and laid again after routing, and the top's metal fill is laid on the chip GDS as before.
The ECO stage runs none of the flow's automatic repair, because each repair adds a base-layer cell.
A hold miss that the ECO creates is repaired with a spare ``sg13g2_dlygate4sd3_1`` placed in the path by connections only, and a setup miss with a spare ``sg13g2_buf_4`` that takes over part of a net's load.
An antenna violation on a rerouted net is repaired by routing, since a diode is a base-layer cell.
A spare that the router cannot reach is replaced by the same kind in the next cluster within the level's distance limit.

Power
-----

The core ring lies on TopMetal1 and TopMetal2 and is joined to the seven core supply pairs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Engine
   * - Metal1
     - rails
     - rails
   * - Metal5
     - straps, crossing the SRAMs' Metal4 supply pins
     - straps
   * - TopMetal1
     - straps
     - straps, which are the engine's supply pins
   * - TopMetal2
     - straps
     - not used

Over each engine the top grid uses TopMetal2 only.
Signals are routed on Metal2 to Metal5, and Metal1 is left to cell pins and rails.

The static IR-drop limit of 3% per rail is split as 2% for the top and 1% for the engine, because the drop inside an engine adds to the drop of the top grid at its pins.

Timing budgets
--------------

Budgets are for the slow corner (1.08 V, 125 C) with OCV and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - 1024xN SRAM read to adjacent register
     - 7.27 x 1.05 = 7.63 ns of the 10 - 0.3 = 9.7 ns, which leaves 2.07 ns and about 1.5 ns after setup and skew, so the register sits beside the SRAM pins
   * - 256x32 SRAM read to adjacent register
     - 5.25 x 1.05 = 5.51 ns, about 3.5 ns left
   * - SRAM input hold
     - 0.85 ns on address and 1.05 ns on data at slow, met with delay cells, about 1.3 per data pin
   * - top register to register across the die
     - registered at both ends, at most 1.2 mm of buffered wire
   * - engine inputs
     - input delay 2.5 ns maximum and 0.3 ns minimum
   * - engine outputs
     - output delay 2.5 ns maximum and 0.0 ns minimum
   * - complex multiplier
     - two pipeline stages
   * - sample port input
     - data valid 2 to 22 ns after ``smp_clk``, so 28 ns of setup and 2 ns of hold margin before insertion and pad delay
   * - output port
     - data changes 10 ns after ``out_clk``, so 40 - 10 - 18 = 12 ns of setup and 10 - 2 = 8 ns of hold margin at the receiver before pad delay
   * - ``out_ready``
     - arrives by 20 ns and is sampled at 30 ns after ``out_clk``, 10 ns before pad delay

The engine's port budgets are measured from its mean clock arrival, because the top flop on the other side of each pin sits beside it and shares that arrival within the skew budget.

About 600 SRAM input pins take about 11,000 um2 of delay cells, which is 2% of the 549,800 um2 of cells at both levels (116,600 + 2 x 216,600).
Hold buffers in all must stay under 10% of cell area, and scan shift paths are the next largest user.

Names
-----

.. list-table::
   :header-rows: 1

   * - Kind
     - Names
   * - levels
     - ``interlocka``, ``dfe_engine``
   * - engine instances
     - ``u_eng_fwd`` (R0), ``u_eng_rev`` (MX)
   * - clocks
     - ``clk``, ``smp_clk``, ``out_clk``
   * - modes
     - ``func``, ``shift``
   * - port prefixes
     - ``smp_``, ``out_``, ``scan_``, ``pb_``, ``so_``, ``cfg_``
   * - sizing parameter
     - ``N_MULT``
   * - testbench cases
     - ``+test=workload``, ``latency``, ``config``, ``malformed``, ``short``, ``discard``, ``backpressure``, ``resets``

Exit figures
------------

The testbench prints two throughput figures.
Both are measured at the chip ports, from the last byte of a packet at the sample port to the first byte of its output.
That interval contains the start and the merge as well as equalization, and the output begins only after both engines and the merge are done, so the figures bound the internal ones from above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - Planned
   * - ``FIGURE cycles_per_symbol N``
     - ``+test=workload``, 64 symbols, interval in ``clk`` cycles divided by 64
     - 560
     - (300 + 300 x 64 + 2 x 64) / 64 = 307
   * - ``FIGURE latency_us N``
     - ``+test=latency``, 1,024 symbols, receiver at full pace
     - 5,800
     - about 3,100

Because the start and merge are counted in, an engine at exactly 560 cycles per symbol would show 568 in the first figure.
The planned design leaves wide margin against both limits.
