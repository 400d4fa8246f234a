Interlocka-DFE integration
==========================

Interlocka-DFE is a 3,437 um square die with a ring of 64 IHP pads, 16 on each side, for a 64-pin QFN.
The chip top ``interlocka`` contains the pad ring, the SRAMs, its own logic and two copies of the hardened partition ``dfe_engine``, ``u_eng_fwd`` and ``u_eng_rev``.
Port timing is given in Interlocka-DFE board and tester timing, and the pad order of each side in Chip top floorplan, Pad ring.

Supplies
--------

The core runs from VDD at 1.2 V and is signed off from 1.08 V to 1.32 V. The pads' I/O supply IOVDD is signed off from 3.0 V to 3.6 V.
The core ring on TopMetal1 and TopMetal2 is joined to all seven VDD/VSS pairs.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pad cell
     - Pads
     - North
     - West
     - East
     - South
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 7
     - ``u_pad_vdd_0`` to ``u_pad_vdd_3``
     - ``u_pad_vdd_4``
     - ``u_pad_vdd_5``
     - ``u_pad_vdd_6``
   * - VSS
     - ``sg13g2_IOPadVss``
     - 7
     - ``u_pad_vss_0`` to ``u_pad_vss_3``
     - ``u_pad_vss_4``
     - ``u_pad_vss_5``
     - ``u_pad_vss_6``
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 6
     - ``u_pad_iovdd_0`` to ``u_pad_iovdd_3``
     - ``u_pad_iovdd_4``
     - ``u_pad_iovdd_5``
     - none
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 6
     - ``u_pad_iovss_0`` to ``u_pad_iovss_2``
     - ``u_pad_iovss_3``
     - ``u_pad_iovss_4``
     - ``u_pad_iovss_5``

The remaining 38 pads carry signals: inputs through ``sg13g2_IOPadIn`` and outputs through ``sg13g2_IOPadOut16mA``.
Each is named ``u_pad_`` followed by its port, with the bit index after an underscore (``u_pad_scan_in_2``).
The west side holds the 12 sample port pads packed from the southwest corner, the east side the 12 output port pads centred on the side, the south side reset, status and test, and the north side ``clk`` in the slot next to the northwest corner.

Reset
-----

``rst_n`` is active low and asserts asynchronously in both clock domains.
It must stay low for at least 3 cycles of ``smp_clk`` plus 3 cycles of ``clk`` with both clocks running (180 ns at the functional clocks).
Its release passes a two-stage synchronizer on ``clk``, whose output is released through a second two-stage synchronizer on ``smp_clk``, so the sample domain never leaves reset before the core.
The first sample byte is accepted at the first rising edge of ``smp_clk`` after the sample domain leaves reset, as Interlocka-DFE interface and arithmetic, Resets, gives edge by edge.
A reset in mid-packet loses every packet in the chip and restores the default configuration.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
     - Clocks and effect
   * - functional
     - low
     - low
     - functional clocks, ``scan_out`` held low
   * - scan shift
     - high
     - high
     - every flop on the ``clk`` pin at 25 MHz
   * - scan capture
     - high
     - low
     - every flop on the ``clk`` pin at 25 MHz

``test_mode`` switches the ``smp_clk`` test clock mux to ``clk``, bypasses the reset synchronizers so that ``rst_n`` acts directly, and holds the memory enable of every SRAM low.
``scan_en`` selects the scan path of each scan flop and, from release 1.2, opens every clock gate, so that the gates are open in shift and follow their own enables in capture. A stuck-at fault on a gate enable is then seen at a scan output (``scripts/scan_capture``).
In releases 1.0 and 1.1 ``test_mode`` opens every gate, in capture too, and scan observes no gate enable.
Each ``scan_out`` pin is the end of its chain ANDed with ``test_mode``, so the four output pads do not switch in functional use.

There are four chains. Each runs from its ``scan_in`` pad through one of the engine chains and then a segment of the top's own flops to its ``scan_out`` pad, with a lockup latch at each change of clock branch.

.. list-table:: Scan chains, top-route-11 with the engines of engine-route-8
   :header-rows: 1

   * - Chain
     - Input pad
     - Output pad
     - Engine chain
     - Engine flops
     - Top flops
     - Lockup latches
     - Length (flops)
   * - 0
     - ``u_pad_scan_in_0``
     - ``u_pad_scan_out_0``
     - ``u_eng_fwd`` 0
     - 1,132
     - 300
     - 1
     - 1,432
   * - 1
     - ``u_pad_scan_in_1``
     - ``u_pad_scan_out_1``
     - ``u_eng_fwd`` 1
     - 1,132
     - 300
     - 1
     - 1,432
   * - 2
     - ``u_pad_scan_in_2``
     - ``u_pad_scan_out_2``
     - ``u_eng_rev`` 0
     - 1,132
     - 300
     - 2
     - 1,432
   * - 3
     - ``u_pad_scan_in_3``
     - ``u_pad_scan_out_3``
     - ``u_eng_rev`` 1
     - 1,132
     - 300
     - 2
     - 1,432

All eight scan pads are on the south side, ``scan_in`` 0 to 3 followed by ``scan_out`` 0 to 3 from west to east.
A pattern therefore needs 1,432 shift cycles to fill the longest chain, 57.3 us at 25 MHz.
In ``dfe_engine`` chain ``i`` runs from pin ``scan_in[i]`` to pin ``scan_out[i]``. The engine has one clock and no lockup latch.

Limits of use
-------------

A sample packet whose first byte arrives while an earlier packet is held, waits for equalization or is being equalized is ignored up to its last byte, and the sticky error bit is set at its first byte.
A transmitter must therefore leave the start and equalization time of one packet between its last byte and the first byte of the next.
For a packet of ``N`` symbols that is at most 300 + 560 ``N`` cycles of ``clk`` (5.74 ms at 1,024 symbols), and about 300 + 300 ``N`` cycles with the planned engine (3.1 ms at 1,024 symbols).
Equalization starts only once the previous packet's output has been taken, so a receiver that holds back ``out_ready`` adds its own delay to the gap.
A packet that arrives while the previous one is merged or sent out is accepted.

Further limits follow from Interlocka-DFE interface and arithmetic, Framing outcomes.

- A sample packet must carry ``32 N`` bytes with ``1 <= N <= 1024`` and more symbols than ``TRAIN_HEAD + TRAIN_TAIL``, or it is dropped.
- From release 1.2 both training registers reset to 128, so a packet sent without a configuration packet needs at least 257 symbols. A shorter packet needs a configuration packet with shorter training blocks first, as releases 1.0 and 1.1 needed one for longer blocks.
- Where the hydrophones are more than a wavelength apart, both training blocks must be 128 symbols long, so a packet needs at least 257 symbols (Interlocka-DFE interface and arithmetic, Training length).
- A configuration packet is accepted in every phase and takes effect from the next sample packet that completes after it.
- The sample port has no flow control, and the chip takes a byte at every ``smp_clk`` edge with ``smp_valid`` high.
- ``scan_en`` and ``test_mode`` must be low in functional use.
- The 10 pF board load lies above the output pads' Liberty limits, although within their tables (Chip top floorplan, Timing constraints). A heavier load has not been analysed.

Partition ``dfe_engine``
------------------------

The partition is a 1,060.12 x 1,158.915 um block with two 256x32 two-port coefficient SRAMs, one along its north edge (R0) and one along its south edge (MX).
Every pin except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` is registered inside, and the functions of the pins are in Interlocka-DFE interface and arithmetic, Partition ``dfe_engine``.
Signal pins are 0.2 um wide and 0.72 um deep, on Metal2 along the south edge and on Metal3 along the west and east edges.

.. list-table:: Pins, engine-route-5 (the same LEF as engine-route-3), in um from the lower left corner of the R0 view
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge
   * - south
     - Metal2
     - ``scan_en``, ``clk``, ``scan_in[0]``, ``rst_n``
     - x 10.9, 21.5, 111.7, 202.0
   * - south
     - Metal2
     - ``test_mode``, ``start``, ``scan_out[1]``, ``scan_out[0]``, ``scan_in[1]``, ``reverse``
     - x 250.0 to 254.8
   * - south
     - Metal2
     - ``n_symbols[10:0]``, ``done``, ``cfg_*``
     - x 249.0 to 306.8
   * - west
     - Metal3
     - ``pb_req``, ``pb_chan[1:0]``, ``pb_addr[9:0]``
     - y 536.2 to 632.2
   * - west
     - Metal3
     - ``pb_rdata[63:0]``
     - y 609.3 to 968.2
   * - east
     - Metal3
     - ``so_we``, ``so_addr[9:0]``, ``so_wdata[23:0]``
     - y 468.2 to 623.8

The clock, reset and test pins stand west of the south coefficient SRAM and its halo, and the packet buffer and soft-output pins in the band between the two SRAM halos.

Placement in the chip
~~~~~~~~~~~~~~~~~~~~~

Both copies stand in the centre column with their south edges facing the central channel of about 150 um, which holds ``pkt_ctrl``, ``cfg_regs`` and ``clk_rst``.
``u_eng_rev`` is mirrored about the x axis, so its south-edge pins lie along its upper edge and its west and east pins keep their sides.

.. list-table:: Engine placement, top-route-8, die coordinates in um
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner
     - Upper right corner
   * - ``u_eng_fwd``
     - R0
     - 1,299.84, 1,795.5
     - 2,359.96, 2,954.415
   * - ``u_eng_rev``
     - MX
     - 1,299.84, 487.905
     - 2,359.96, 1,646.82

The top keeps standard cells 10 um from each engine by cutting its rows there, and 40 um from each SRAM.
The engine halo is smaller than the SRAM halo because a 40 um halo on both sides of the 95 um west gap would leave only 15 um of rows for the clock trunk and the top's ``pb_*`` flops.
Inside the engine the coefficient SRAMs have 40 um halos, made of cut rows and hard placement blockages.

Clock insertion
~~~~~~~~~~~~~~~

The engine's Liberty views give the insertion from its ``clk`` pin to its flops as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``.
The top feeds each engine's ``clk`` pin from the point of its tree whose arrival lies this insertion ahead of the top's own flops, so that both levels' flops are clocked together (Chip top floorplan, Clock tree).
A view written before the engine's tree exists has zero insertion and must not be used.

.. list-table:: Insertion on ``clk``, engine-route-8 (ns)
   :header-rows: 1

   * - Corner
     - Min, rise
     - Min, fall
     - Max, rise
     - Max, fall
     - ``clk`` capacitance (pF)
   * - slow, 1.08 V, 125 C
     - 1.243
     - 1.229
     - 1.481
     - 1.558
     - 0.149
   * - typical, 1.2 V, 25 C
     - 0.842
     - 0.835
     - 0.994
     - 1.053
     - 0.151
   * - fast, 1.32 V, -40 C
     - 0.610
     - 0.602
     - 0.721
     - 0.753
     - 0.154

Port timing at the engine's pins follows the budgets of Interlocka-DFE specification, Timing budgets: input delay 2.5 ns maximum and 0.3 ns minimum, output delay 2.5 ns maximum and 0.0 ns minimum, measured from the engine's mean clock arrival.
The engine is built to hold its outputs 0.1 ns past that arrival, which covers the difference between its views and flat timing: over the 100 top endpoints fed from the engines, the views read up to 0.065 ns more hold than flat timing at fast in top-route-11.

In the chip each engine's ``clk`` pin is driven through a clock gate of the top, which passes the clock while a packet is equalized, while reset is asserted and at the first edge after it, and whenever ``test_mode`` is high.
An engine used elsewhere needs its clock from the edge at which it takes ``start`` until ``done`` has risen and one more edge has passed.
Inside the engine 18 clock gates stop register groups that load once per symbol or once per tap. They need nothing from the integrator, and the views include them.

Supplies, fill and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Engine supply pins, engine-route-5
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Span in x
   * - VDD
     - TopMetal1
     - 41, full height
     - 3.2 um
     - 25.2 um
     - 27.38 to 1,038.58 um
   * - VSS
     - TopMetal1
     - 42, full height
     - 3.2 um
     - 25.2 um
     - 14.78 to 1,051.18 um

VDD and VSS straps alternate 12.6 um apart. The engine's grid feeds its Metal1 rails from them, and Metal5 straps cross the SRAMs' Metal4 supply pins.
Over an engine the top's grid uses TopMetal2 only, and the top joins its TopMetal2 straps to the engine's TopMetal1 straps with vias.
The static IR drop is split as 1% for the engine and 2% for the top, because the drop inside an engine adds to the drop of the top grid at its pins.

The engine routes its signals on Metal2 to Metal5, and its abstract blocks Metal1 to TopMetal1 over the whole outline, so no top signal crosses an engine.
The engine's layout carries its own metal fill on Metal1 to Metal5, placed at the end of its hold repair with the platform's fill rules less TopMetal2.
TopMetal2 over the engine belongs to the chip, for its supply straps and its fill.

Spare cells and metal-only ECOs
-------------------------------

From release 1.2 both levels carry clusters of spare cells in their base layers (Interlocka-DFE specification, Spare cells), so that a change found after tape-out can be made in metal alone.
Each cluster holds four ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1``, an ``sg13g2_mux2_1``, an ``sg13g2_buf_4``, an ``sg13g2_dlygate4sd3_1``, an ``sg13g2_sdfrbpq_1``, four ``sg13g2_tielo`` and one ``sg13g2_tiehi``, named ``spare_N_K`` and ``spare_N_tieK``.
Every spare input is tied low. The spare flops hang on leaf nets of the built clock tree, or, in the top's clusters beside the clock trunk, on the trunk buffer beside them; they are held in reset, and they lie in no scan chain.

.. list-table:: Spares after the release 1.4 ECOs
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Used by the ECO
     - Worst distance from a logic cell to a full cluster, on the base
   * - ``dfe_engine`` (engine-route-15, engine-eco-5)
     - 62
     - 868
     - 2 ``sg13g2_nor2_1``, 2 ``sg13g2_inv_2``, 1 ``sg13g2_a21oi_1``, 1 ``sg13g2_buf_4`` (ECO 3), 1 ``sg13g2_mux2_1`` and 1 ``sg13g2_nand2_1`` (ECO 4), from clusters 16, 12 and 35
     - 124.9 um, limit 150 um
   * - ``interlocka`` (top-route-17, top-eco-6)
     - 49
     - 686
     - 16 ``sg13g2_inv_2`` (ECO 1), from clusters 8, 1, 9 and 38; ECO 2 moved only single gate pins
     - 372.0 um at a hold buffer beside an engine pin, limit 300 um (not met)

.. list-table:: ECOs of releases 1.2 to 1.4
   :header-rows: 1

   * - No.
     - Reason
     - Change
     - Cells
     - Nets
     - Masks
   * - 1
     - With random channel phases the model reads a merged symbol error rate of 0.357 at 32 training symbols and none from 128, and the interface asks a transmitter for 128.
     - ``TRAIN_HEAD`` and ``TRAIN_TAIL`` and the packet record's copies reset to 128: bits 5 and 7 of the four registers store the other polarity, with a spare inverter at D and one at Q
     - 16 spare inverters in the top, no cell added, removed, moved or resized
     - 16 new nets and the 16 D and Q nets of the 8 bits
     - one change with ECO 2, see below
   * - 2
     - Every gate's ``SCE`` was on ``test_mode``, so scan observed no gate enable (Interlocka-DFE design review, row 31).
     - every clock gate's ``SCE`` from ``test_mode`` to ``scan_en``: 18 in the engine, by two ``test_mode`` buffers moved whole and four single pins; 11 in the top, by eleven single pins (release 1.3's base held a twelfth, a clone of ``u_combiner.u_gate``, moved with its ``test_mode`` buffer)
     - none in release 1.4 (release 1.3's top took one spare ``sg13g2_buf_4``, for a gate with no ``scan_en`` net with room within 150 um)
     - engine 91 rerouted for ECOs 2 to 4 (87 in release 1.3, 60 for ECO 2 alone in release 1.2); top 57 rerouted for ECOs 1 and 2 (65 in release 1.3)
     - ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4`` at each level, nine masks
   * - 3
     - At ``FF_WORDS`` = 1 both taps read the next symbol's word and the start cursor lay outside them, so the filter never saw the symbol that it decided.
     - the window's word offset is 0 at ``FF_WORDS`` = 1: the three loads of ``W[0] ^ W[1]`` that lead only to the fetch address, the fetch request and the start cursor take that term AND ``W[4:1] != 0``
     - in the engine, 2 spare ``sg13g2_nor2_1``, 1 ``sg13g2_inv_2``, 1 ``sg13g2_a21oi_1``, and 1 ``sg13g2_buf_4`` for two loads of ``ff_words_q[3]``
     - with ECO 2, above
     - with ECO 2, above
   * - 4
     - The reverse engine started its cursor half a symbol after the forward engine, so on a channel that suits one direction the other could not carry the packet.
     - the reverse engine starts its cursor on tap ``2a``: the start cursor's compare reads ``init_count[0] ^ reverse_q`` through a spare copy of its NAND gate
     - in the engine, 1 spare ``sg13g2_inv_2``, 1 ``sg13g2_mux2_1``, 1 ``sg13g2_nand2_1``
     - with ECO 2, above
     - with ECO 2, above

The nets are those that sign-off's frozen check counts as rerouted, which include untouched neighbours that the detailed router moved.
The masks are the layers whose shapes differ between the base and the ECO'd GDS (``scripts/gds_compare.py``). No cell, no supply net and no layer above ``Metal5`` changed; the chip's own Activ and GatPoly fill is the base's, carried over unchanged.
The engine is changed once and placed twice, so both instances carry its ECO.

After ECO 1 a scan unload shows the complement of the register's value at bit 7 of ``train_head``, ``train_tail``, ``rec_train_head`` and ``rec_train_tail``, and the value itself at bit 5, the reverse of release 1.1. Pattern sets written for release 1.1 must be regenerated.
After ECO 2 the gates follow their enables in capture, so capture cycles clock only the groups whose enables the loaded state asserts.
ECOs 3 and 4 change no register and no chain, but the capture values through their gates change, so pattern sets must be generated from the release 1.4 netlists, whose base differs from release 1.3's in its diodes and routing.
