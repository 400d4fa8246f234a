Interlocka-DFE interface and arithmetic
=======================================

Interlocka-DFE receives packets from four hydrophone channels on the sample port, equalizes each packet forward and time-reversed, merges the two directions by reliability and sends two soft bits per data symbol out of the output port.
This document states what is seen at the chip's ports and at the ports of the hardened partition ``dfe_engine``, and the exact arithmetic of the equalizer.
The reference model in ``model/`` follows it bit for bit, and the testbench checks the chip against the model.

Chip ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Function
   * - ``clk``
     - in
     - north
     - core clock, 100 MHz in ``func``, 25 MHz in ``shift``
   * - ``smp_clk``
     - in
     - west
     - sample clock, at most 20 MHz, asynchronous to ``clk``
   * - ``smp_data[7:0]``
     - in
     - west
     - sample port byte
   * - ``smp_tag[1:0]``
     - in
     - west
     - byte tag (see below)
   * - ``smp_valid``
     - in
     - west
     - a byte is offered in this ``smp_clk`` cycle
   * - ``out_clk``
     - out
     - east
     - forwarded output clock, ``clk`` divided by 4
   * - ``out_data[7:0]``
     - out
     - east
     - output byte
   * - ``out_valid``
     - out
     - east
     - ``out_data`` holds a byte
   * - ``out_sop``
     - out
     - east
     - the byte is the first of an output packet
   * - ``out_ready``
     - in
     - east
     - the receiver takes a byte at the next rising edge of ``out_clk``
   * - ``rst_n``
     - in
     - south
     - chip reset, active low, asynchronous assertion
   * - ``status[1:0]``
     - out
     - south
     - bit 0 busy, bit 1 sticky error
   * - ``scan_en``
     - in
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - south
     - test mode: every flop on ``clk``, reset synchronizers bypassed, SRAMs idle
   * - ``scan_in[3:0]``
     - in
     - south
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - south
     - scan chain outputs, held low while ``test_mode`` is low

Every signal port passes through an IHP pad cell.
In functional use ``scan_en`` and ``test_mode`` are held low.

Sample port
-----------

A byte is transferred at a rising edge of ``smp_clk`` at which ``smp_valid`` is high.
The board drives ``smp_data``, ``smp_tag`` and ``smp_valid`` between 2 ns and 22 ns after each rising edge of ``smp_clk``, and the chip samples them at the next rising edge.
The port has no flow control. The chip takes every byte, and the core reads the 16-entry crossing FIFO faster than bytes can arrive.
``smp_clk`` runs at most at 20 MHz. A byte taken at one rising edge is written into the crossing FIFO at the next, so ``smp_clk`` must give at least one rising edge after the last byte of a packet before it stops.

.. list-table::
   :header-rows: 1

   * - ``smp_tag``
     - Meaning
   * - 0
     - body byte
   * - 1
     - first byte of a sample packet
   * - 2
     - first byte of a configuration packet
   * - 3
     - last byte of any packet

A sample packet carries, for each symbol ``n`` and for each channel ``c`` from 0 to 3, sample ``2n`` and then sample ``2n+1``.
Sample ``2n`` is expected to carry the main path of symbol ``n``, and sample ``2n+1`` lies half a symbol later. Both engines start their cursor on sample ``2n``.
Each sample is sent as I high byte, I low byte, Q high byte, Q low byte, so one symbol takes 32 bytes.
The first byte carries tag 1 and the last byte tag 3. I and Q are 16-bit two's complement.

A configuration packet starts with an address byte (tag 2), followed by one or more 16-bit values, high byte first, for consecutive registers from that address.
Its last byte (tag 3) is the low byte of the last value, so a well-formed configuration packet has an odd number of bytes and at least three.

Framing outcomes
~~~~~~~~~~~~~~~~

A packet is accepted or dropped whole. A dropped packet changes no configuration and no packet buffer contents that a later packet reads, and sets the sticky error bit.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - sample packet with ``32 N`` bytes, ``1 <= N <= 1024``, and ``N > TRAIN_HEAD + TRAIN_TAIL`` of the committed configuration at its last byte
     - accepted; becomes the held packet
   * - sample packet whose length is not a multiple of 32 bytes
     - dropped at its last byte
   * - sample packet longer than 1,024 symbols
     - bytes past 32,768 are ignored, and the packet is dropped at its last byte
   * - sample packet with no data symbol left after its training blocks
     - dropped at its last byte
   * - first byte (tag 1 or 2) while a sample or configuration packet is being received
     - the open packet is dropped, and the new first byte opens a new packet
   * - sample packet whose first byte arrives while a packet is held, waits for equalization or is being equalized
     - ignored up to its last byte, or up to the next first byte, which opens a new packet; the error bit is set at its first byte
   * - body or last byte while no packet is open
     - ignored, error bit set
   * - configuration packet with an even number of bytes, or with only its address byte
     - dropped at its last byte
   * - configuration packet that writes past register 15
     - dropped at its last byte
   * - configuration packet of three or more bytes, within the register map
     - every register it names is committed in one cycle at its last byte

A sample packet may arrive while the previous packet is merged or sent out, because merge and output use only the soft-output SRAMs.
A configuration packet is accepted in every phase.

Configuration registers
-----------------------

Registers are written only by configuration packets and are reset to their defaults by ``rst_n``.
Register 15 is a command: committing any value to it clears the sticky error bit. Addresses 9 to 14 accept and ignore values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Range
     - Default
     - Meaning
   * - 0
     - ``FF_WORDS``
     - 1 to 16
     - 16
     - feedforward span ``W`` in packet buffer words per channel; each channel has ``2W`` taps at T/2
   * - 1
     - ``FB_TAPS``
     - 0 to 96
     - 96
     - feedback taps ``K``
   * - 2
     - ``MU_FF``
     - 0 to 15
     - 9
     - feedforward step size shift, step ``2^-(MU_FF+10)`` in raw units
   * - 3
     - ``MU_FB``
     - 0 to 15
     - 9
     - feedback step size shift
   * - 4
     - ``KP``
     - 0 to 15
     - 3
     - phase loop proportional gain shift
   * - 5
     - ``KF``
     - 0 to 15
     - 9
     - phase loop integral gain shift
   * - 6
     - ``TRAIN_HEAD``
     - 0 to 1024
     - 128 (32 in releases 1.0 and 1.1)
     - head training symbols, used by the forward engine
   * - 7
     - ``TRAIN_TAIL``
     - 0 to 1024
     - 128 (32 in releases 1.0 and 1.1)
     - tail training symbols, used by the reverse engine
   * - 8
     - ``ERR_AVG``
     - 0 to 15
     - 4
     - error power averaging shift
   * - 15
     - ``CLEAR_ERROR``
     - any
     - none
     - clears the sticky error bit

Values are unsigned. An out-of-range value of ``FF_WORDS`` is clamped to 1 or 16, and ``FB_TAPS``, ``TRAIN_HEAD`` and ``TRAIN_TAIL`` are clamped to their maximum. The registers with the range 0 to 15 keep the low four bits of the value.

At the last byte of each accepted sample packet the committed registers and the packet's symbol count ``N`` are copied into the packet record.
Equalization, merge and output of that packet use only its record, so a configuration packet takes effect from the next sample packet that completes after it.

Training length
~~~~~~~~~~~~~~~

Every engine starts a packet with the cursor coefficient of each channel at 4096 + 0j, so the four channels add in phase at the start only if their main paths arrive with the same carrier phase.
On hydrophones spaced more than a wavelength apart the main-path phases are unrelated, and each channel's coefficients must be turned during the training block before decisions can be trusted.
The transmitter must therefore send 128 symbols in each training block, and ``TRAIN_HEAD`` and ``TRAIN_TAIL`` must both be 128.
Release 1.2 resets both registers to 128, so a chip used from reset without a configuration packet works on such channels. Releases 1.0 and 1.1 reset them to 32, which is enough only where the main paths arrive in phase, and must be configured first.
A packet then needs at least 257 symbols, and a 1,024-symbol packet carries 768 data symbols.
A packet shorter than that needs a configuration packet with shorter training blocks first.

The table gives symbol error rates over the data symbols with the main-path phase drawn at random for each channel, ``TRAIN_HEAD`` = ``TRAIN_TAIL`` = ``L`` and every other register at its default.
Each length uses the same 160 channel sets (seeds 1 to 160), at 20 dB SNR and 0.002 rad a symbol of rotation, and each packet has 256 data symbols, so ``N = 256 + 2L``.
The channels are the reference model's test channels (a main path and one to three echoes at T/2 delays up to 6).
A direction decides a symbol wrongly when the sign of ``z_I`` or ``z_Q`` differs from the sent symbol, and the merged output does so when either merged LLR has the wrong sign or is 0.
A packet fails when more than 1% of its merged data symbols are wrong.
The interval is 1.96 standard errors of the merged rate over packets, and the bound is the one-sided 95% Clopper-Pearson bound on the rate of failed packets.

Run: ``python3 model/training_study.py --lengths 0 8 16 32 48 64 96 128 192 256 --packets 160 --data 256 --snr 20 --rotation 0.002 --phase random`` (2.7 minutes on two processes).

.. list-table::
   :header-rows: 1

   * - ``L``
     - ``N``
     - Forward
     - Reverse
     - Merged
     - Failed packets of 160
     - Failure bound
   * - 0
     - 256
     - 0.790
     - 0.776
     - 0.853 ± 0.049
     - 145
     - 0.941
   * - 8
     - 272
     - 0.562
     - 0.551
     - 0.728 ± 0.062
     - 132
     - 0.873
   * - 16
     - 288
     - 0.469
     - 0.426
     - 0.622 ± 0.067
     - 121
     - 0.811
   * - 32
     - 320
     - 0.265
     - 0.218
     - 0.357 ± 0.065
     - 81
     - 0.574
   * - 48
     - 352
     - 0.117
     - 0.110
     - 0.139 ± 0.041
     - 49
     - 0.372
   * - 64
     - 384
     - 0.037
     - 0.032
     - 0.028 ± 0.013
     - 19
     - 0.169
   * - 96
     - 448
     - 0.0009
     - 0.0008
     - 0
     - 0
     - 0.019
   * - 128
     - 512
     - 0
     - 0
     - 0
     - 0
     - 0.019
   * - 192
     - 640
     - 0
     - 0
     - 0
     - 0
     - 0.019
   * - 256
     - 768
     - 0
     - 0
     - 0
     - 0
     - 0.019

Errors come in whole packets.
A direction either converges within its training block or diverges after it and then decides at about the rate of random QPSK decisions (0.75).
Where both directions diverge their reliabilities fall to 0 or 1 and most merged LLRs round to 0, which is why the merged rate can exceed both directional rates.
At 96 symbols a few directional errors remain (about one symbol in 1,100 in each direction), although none reached the merged output.
From 128 symbols upwards no symbol was wrong in either direction, so 128 is the shortest length with margin.
The specification sets no error rate for the merged output, and the figures above are stated as measured.

Two further runs repeat 96 and 128 symbols at a lower SNR and with longer packets.

.. list-table::
   :header-rows: 1

   * - Run
     - Condition
     - Failed packets at ``L`` = 96
     - Failed packets at ``L`` = 128
   * - ``--lengths 64 96 128 --packets 96 --snr 15``
     - 15 dB SNR
     - 1 of 96 (rate 0.0018 in each direction)
     - 0 of 96
   * - ``--lengths 96 128 --packets 64 --data 768``
     - 768 data symbols (``N`` = 960 and 1,024)
     - 0 of 64 (reverse rate 0.0002)
     - 0 of 64

With main paths in phase, 32 symbols give no wrong symbol in 64 packets (``--lengths 32 --packets 64 --phase equal``).
No step size or loop gain tried lets 32 symbols do the work of 128 with random phases, as the runs below show (``--lengths 32 64 --packets 48`` with the setting named, failed packets of 48).

.. list-table::
   :header-rows: 1

   * - Setting
     - ``L`` = 32
     - ``L`` = 64
   * - defaults
     - 19
     - 7
   * - ``--mu-ff 7``
     - 48
     - 48
   * - ``--mu-ff 8``
     - 31
     - 12
   * - ``--mu-ff 10``
     - 30
     - 21
   * - ``--mu-fb 10``
     - 22
     - 2
   * - ``--kp 5``
     - 25
     - 7

Packet sequence
---------------

A packet passes through four phases, and each shared resource has one owner in each phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Packet buffers
     - Coefficient SRAMs
     - Soft-output SRAMs
     - Ends when
   * - receive
     - packet writer writes
     - idle
     - previous packet (merge, output)
     - last byte of a sample packet
   * - equalize
     - both engines read
     - own engine
     - each engine writes its own
     - both engines done
   * - merge
     - free for the next packet
     - idle
     - combiner reads both, writes the forward one
     - all data symbols merged
   * - output
     - free
     - idle
     - output formatter reads the forward one
     - last byte taken by the receiver

Equalization starts when a packet is held and the soft-output SRAMs are free, that is when the previous packet's output has been taken.
Both engines' ``start`` follows within 300 ``clk`` cycles of the packet's last byte at the sample port or, for a packet that waits for the soft-output SRAMs, of the transfer of the previous packet's last output byte.

Output port
-----------

``out_clk`` is ``clk`` divided by four with a 50% duty cycle. It is low while the core domain is in reset and runs at all other times, also while only the sample domain is in reset.
``out_data``, ``out_valid`` and ``out_sop`` are registered on ``clk`` and change only one ``clk`` cycle (10 ns) after a rising edge of ``out_clk``, so they are stable from 10 ns to 50 ns after that edge.
The receiver samples them at the next rising edge of ``out_clk``, where a byte is transferred if ``out_valid`` and ``out_ready`` are both high.
The receiver drives ``out_ready`` no later than 20 ns after a rising edge of ``out_clk`` and holds it until the next rising edge. The chip samples ``out_ready`` 30 ns after the rising edge of ``out_clk`` that precedes the transfer edge.
The board load is 10 pF, and the receiver needs 18 ns of setup and 2 ns of hold.

An output packet holds two bytes per data symbol, in symbol order, the merged I LLR and then the merged Q LLR.
Data symbols are ``TRAIN_HEAD`` to ``N - TRAIN_TAIL - 1`` of the packet record. ``out_sop`` is high with the first byte.
``out_valid`` stays high from the first byte to the last byte of a packet while bytes remain. A byte stays on the port until it is transferred.
The first byte of a packet is on the port within 16 ``clk`` cycles of the end of its merge.

Status lines
------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - high from the first byte of a sample packet that is being received until the last output byte of every packet held in the chip has been transferred. An ignored sample packet does not set it.
   * - 1
     - error
     - set by any dropped packet or stray byte, cleared by ``rst_n`` or by register 15

Both are registered on ``clk``.
Each line follows the event that changes it within one ``smp_clk`` cycle plus eight ``clk`` cycles of the ``smp_clk`` edge that takes the byte, and within four ``clk`` cycles of the ``out_clk`` edge that transfers the last output byte.
Where ``busy`` falls at the last output transfer just after a sample packet has ended at the sample port, it falls within the later of the two bounds.
So ``busy`` can fall for a few cycles where the last output byte is transferred just before the first byte of a new packet has crossed into the core domain.

Resets
------

``rst_n`` asserts asynchronously in both clock domains.
Its release passes a two-stage synchronizer on ``clk``, and the output of that synchronizer is released through a second two-stage synchronizer on ``smp_clk``.
The sample domain therefore never leaves reset before the core domain.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - minimum ``rst_n`` low time
     - 3 cycles of ``smp_clk`` plus 3 cycles of ``clk`` (180 ns at the functional clocks), with both clocks running
   * - core domain out of reset
     - at the second rising edge of ``clk`` after ``rst_n`` rises
   * - sample domain out of reset
     - at the second rising edge of ``smp_clk`` after the core domain leaves reset
   * - first byte accepted
     - at the first rising edge of ``smp_clk`` after the sample domain leaves reset

``rst_n`` may also be asserted while ``smp_clk`` is stopped, for the same minimum time. The sample domain then leaves reset at the second rising edge of ``smp_clk`` after the core domain.
While the core domain is in reset the sample domain is in reset too, so the sample port accepts nothing.
While only the sample domain is in reset (``smp_clk`` stopped or not yet through its synchronizer) the core is idle, holds its registers other than the ``out_clk`` divider at their reset values and accepts nothing.
A reset in mid-packet loses every packet in the chip, restores the default configuration and clears the status lines.
With ``clk`` stopped, neither domain leaves reset whatever ``smp_clk`` does.

Test mode
---------

With ``test_mode`` high every flop is clocked from the ``clk`` pad (the ``smp_clk`` branch through its test clock mux), every reset synchronizer is bypassed so that ``rst_n`` acts directly, and every SRAM's memory enable is held low.
``scan_en`` high selects the scan path of every scan flop. The modes are ``func`` (both low) and ``shift`` (``test_mode`` high). The capture cycle, with ``test_mode`` high and ``scan_en`` low, is part of ``shift``, since that mode leaves ``scan_en`` free.
There are four chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 and 1 pass through ``u_eng_fwd`` and chains 2 and 3 through ``u_eng_rev``.
Each ``scan_out`` pin is the end of its chain ANDed with ``test_mode``, so in functional use the four pins stay low and their pads do not switch with the chains' last flops.

Partition ``dfe_engine``
------------------------

Every pin except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` is registered inside the partition.
``rst_n`` is the core domain's synchronized reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - south
     - clock, reset, test control
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - south
     - the partition's two scan chains
   * - ``start``
     - in
     - south
     - one-cycle pulse that starts a packet
   * - ``reverse``
     - in
     - south
     - tied low on ``u_eng_fwd`` and high on ``u_eng_rev``
   * - ``n_symbols[10:0]``
     - in
     - south
     - ``N``, 1 to 1024
   * - ``cfg_ff_words[4:0]``
     - in
     - south
     - ``W``, 1 to 16
   * - ``cfg_fb_taps[6:0]``
     - in
     - south
     - ``K``, 0 to 96
   * - ``cfg_mu_ff[3:0]``, ``cfg_mu_fb[3:0]``
     - in
     - south
     - step size shifts
   * - ``cfg_kp[3:0]``, ``cfg_kf[3:0]``
     - in
     - south
     - loop gain shifts
   * - ``cfg_train_len[10:0]``
     - in
     - south
     - ``L``, this engine's training symbols (``TRAIN_HEAD`` forward, ``TRAIN_TAIL`` reverse)
   * - ``cfg_err_avg[3:0]``
     - in
     - south
     - error power averaging shift
   * - ``done``
     - out
     - south
     - low from ``start`` until the last soft-output write has left the partition, then high until the next ``start``; low after reset
   * - ``pb_req``
     - out
     - west
     - packet buffer read request
   * - ``pb_chan[1:0]``, ``pb_addr[9:0]``
     - out
     - west
     - channel and word address of the request
   * - ``pb_rdata[63:0]``
     - in
     - west
     - read data, four cycles after the request
   * - ``so_we``
     - out
     - east
     - soft-output write
   * - ``so_addr[9:0]``, ``so_wdata[23:0]``
     - out
     - east
     - symbol address and soft-output word

``n_symbols`` and every ``cfg_*`` pin are sampled in the cycle in which ``start`` is high, and must not change until ``done`` rises.

Packet buffer reads
~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which ``start`` is high at the pin. The top's slot counter is cleared by ``start``.
The forward engine drives ``pb_req`` only in odd cycles (1, 3, 5 and so on) and the reverse engine only in even cycles from cycle 2.
A request driven in cycle ``t`` returns the word in cycle ``t + 4`` on that engine's ``pb_rdata``, valid in that cycle only.
An engine never requests a word outside ``0`` to ``N - 1``.

Soft-output writes
~~~~~~~~~~~~~~~~~~

A write driven on ``so_we`` in cycle ``t`` reaches the engine's soft-output SRAM at the end of cycle ``t + 1``.
``done`` rises no earlier than cycle ``t + 1`` after the last write, so when the top sees ``done`` the last write has been made.
Each engine writes one word for every symbol of the packet, training symbols included, at the symbol's address in the packet (the reverse engine writes address ``N - 1`` first).

.. list-table::
   :header-rows: 1

   * - Bits of ``so_wdata``
     - Field
   * - 7:0
     - LLR of the I bit, signed
   * - 15:8
     - LLR of the Q bit, signed
   * - 23:16
     - reliability, unsigned

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - packet buffer
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 4, one a channel
     - address ``n`` holds ``{sample 2n+1, sample 2n}`` of one channel, each sample ``{I, Q}``, so bits 63:48 are I of sample ``2n+1`` and bits 15:0 Q of sample ``2n``
   * - feedforward coefficients
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1 an engine
     - address ``32c + k`` holds ``{f_I, f_Q}`` of channel ``c``, tap ``k``
   * - feedback coefficients
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1 an engine
     - address ``k`` holds ``{b_I, b_Q}`` of tap ``k``, 0 to 95
   * - soft output
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 2, one a direction
     - address ``n`` holds the soft-output word of symbol ``n`` in bits 23:0, zero above

No unit reads a word that has not been written since reset or since its engine's start.
A two-port SRAM is never read and written at one address in one cycle. Each coefficient is read, updated and written back within one pass, and the next read of that address comes only in the next symbol's pass, which starts after every write of the pass before it.

Resource conflicts
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - packet buffers
     - packet writer and engines
     - never together, by the phase table; a sample packet that would overlap equalization is discarded
   * - packet buffers
     - forward and reverse engine
     - odd cycles forward, even cycles reverse, from the engines' common ``start``
   * - coefficient SRAM
     - read and write port of one engine
     - different addresses in every cycle, as above
   * - soft-output SRAMs
     - engine writes, combiner, output formatter
     - one owner a phase; the combiner starts only after both engines are done
   * - forward soft-output SRAM
     - combiner read and combiner write
     - alternate cycles; the merged word of symbol ``n`` is written after it has been read
   * - configuration registers
     - configuration packet commit and packet record capture in one cycle
     - cannot meet, since one byte ends one packet; a commit and a capture in different cycles take effect in their order
   * - status error bit
     - set by a dropped packet and cleared by register 15 in one cycle
     - cannot meet, for the same reason

Equalizer arithmetic
--------------------

Each engine equalizes one direction. The reverse engine runs the same algorithm on the time-reversed packet.
All values are two's complement integers. ``>>>`` is an arithmetic right shift (floor), ``sat_b(v)`` clamps ``v`` to a ``b``-bit signed range, and ``⊛`` is the exact complex product.
A QPSK decision ``d`` has components ``d_I, d_Q`` in {+1, -1}, and its nominal amplitude is ``A = 4096`` per component. Bit 0 maps to +1.

Local indices
~~~~~~~~~~~~~

The engine counts symbols ``n`` from 0 to ``N - 1`` in its own order.
For the forward engine local symbol ``n`` is packet symbol ``n``. For the reverse engine it is packet symbol ``N - 1 - n``, local sample ``m`` is packet sample ``2N - 1 - m``, and local word ``w`` is packet word ``N - 1 - w`` with its two samples swapped.
Local sample ``m`` of channel ``c`` is ``x_c[m]``, and ``x_c[m] = 0`` where ``m`` lies outside ``0`` to ``2N - 1``.

Feedforward filter
~~~~~~~~~~~~~~~~~~

With ``a = (W + 1) >>> 1``, except ``a = 0`` at ``W = 1``, tap ``k`` (0 to ``2W - 1``) of channel ``c`` sees local sample ``m = 2(n + a) + 1 - k`` for symbol ``n``.
So tap pair ``j = k >>> 1`` reads local word ``n + a - j``, even taps the upper sample and odd taps the lower one.
The feedforward sum is

::

   acc = sum over c, k of f[c][k] ⊛ x_c[2(n + a) + 1 - k]          (40-bit I and Q)
   y   = sat_18(acc >>> 14)

Coefficients ``f`` are 16-bit with 14 fraction bits.

Derotation and decision
~~~~~~~~~~~~~~~~~~~~~~~

The phase ``theta`` is 24 bits, of which the upper 16 (``p = theta[23:8]``, a full turn is 65,536) give the rotation.
``(cs, sn) = cordic(p)``, 16-bit each with 14 fraction bits.
Only the feedforward sum is derotated. The feedback sum is subtracted after derotation, so a feedback tap needs no rotation of its own.

::

   yr_rot = sat_18((y_I * cs + y_Q * sn) >>> 14)
   yi_rot = sat_18((y_Q * cs - y_I * sn) >>> 14)
   fb     = sum over k < K of b[k] ⊛ D[k]                           (24-bit I and Q)
   z      = sat_16(y_rot - fb)

``D[k]`` is position ``k`` of the feedback line (below), or 0 if that position holds no decision.
During training (``n < L``) the decision is the training symbol ``t[n]``. Otherwise ``d_I = +1`` if ``z_I >= 0`` else ``-1``, and ``d_Q`` likewise.

::

   e  = sat_16(d * A - z)
   pe = z_Q * d_I - z_I * d_Q

Feedback line
~~~~~~~~~~~~~

The line holds 97 positions. At the start of a packet every position holds no decision.
After the decision of symbol ``n`` it is shifted by one, position 0 receives ``d[n]``, and position 96's old content is lost.
The filter of symbol ``n + 1`` reads positions 0 to ``K - 1`` (``d[n]`` to ``d[n - K + 1]``), and the update for symbol ``n`` reads positions 1 to ``K`` (``d[n - 1]`` to ``d[n - K]``).

Phase tracker
~~~~~~~~~~~~~

After the decision of symbol ``n``, with ``PE = pe * 256``:

::

   freq  = wrap_24(freq + (PE >>> KF))
   theta = wrap_24(theta + freq + (PE >>> KP))

``freq`` and ``theta`` start at 0, and ``wrap_24`` keeps the low 24 bits as a signed value for ``freq`` and an unsigned one for ``theta``.
The new ``theta`` gives the rotation of symbol ``n + 1``.

CORDIC
~~~~~~

``cordic(p)`` runs 14 rotation steps on 18-bit ``x``, ``y`` and ``z``.
If ``p[15:14]`` is 01 or 10, ``z`` starts at ``p - 32768`` and the result is negated at the end. Otherwise ``z`` starts at ``p`` read as a 16-bit signed value.
``x`` starts at 9949, ``y`` at 0. Step ``i`` (0 to 13) uses the angle ``atan_i`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

::

   if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i
   else:       x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i

The result is ``cs = x`` and ``sn = y`` (negated where stated), as 16-bit values.

Coefficient update
~~~~~~~~~~~~~~~~~~

After the decision of symbol ``n`` every coefficient is updated once, before the filter of symbol ``n + 1`` reads it.
The feedforward error is rotated back into the received frame:

::

   er_ff = sat_16((e_I * cs - e_Q * sn) >>> 14)
   ei_ff = sat_16((e_Q * cs + e_I * sn) >>> 14)

with the ``cs, sn`` of symbol ``n``. With ``round_s(v) = (v + 2^(s-1)) >>> s`` for ``s > 0`` and ``round_0(v) = v``:

::

   f[c][k] = sat_16(f[c][k] + round_(MU_FF+10)(e_ff ⊛ conj(x_c[2(n + a) + 1 - k])))
   b[k]    = sat_16(b[k]    - round_MU_FB(e ⊛ conj(D'[k])))

where ``D'[k]`` is position ``k + 1`` of the feedback line after ``d[n]`` has been shifted in, that is ``d[n - 1 - k]``, or 0.
Each component is rounded and saturated on its own. No update follows the last symbol of a packet.

At ``start`` every feedforward coefficient is 0 except the cursor of each channel, which is 4096 + 0j, and every feedback coefficient is 0.
The cursor is tap ``2a + 1`` (local sample ``2n``) in the forward engine and tap ``2a`` (local sample ``2n + 1``) in the reverse engine, so in both engines it is packet sample ``2p`` of the symbol ``p`` being equalized.
Taps beyond ``2W`` and ``K`` are neither read nor written.

Error power and soft output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``P`` is a 16-bit unsigned running error power, 4096 at ``start``. After the decision of symbol ``n``:

::

   E   = min(65535, (e_I^2 + e_Q^2) >> 8)
   P   = P + ((E - P) >>> ERR_AVG)
   R   = min(65535, 2^22 div max(P, 64))
   llr_I = sat_8((z_I * R) >>> 15)
   llr_Q = sat_8((z_Q * R) >>> 15)
   rel   = min(255, R >> 8)

The engine writes ``{rel, llr_Q, llr_I}`` for symbol ``n``.

Training sequence
~~~~~~~~~~~~~~~~~

Both training blocks use one sequence ``g``. A 15-bit register ``s`` starts at ``0x7FFF``, and each step computes ``bit = s[14] xor s[13]`` and shifts it in at bit 0.
Symbol ``g[i]`` takes two steps, the first giving the I bit and the second the Q bit.
The transmitter sends the head block as ``g[0]`` to ``g[TRAIN_HEAD - 1]`` at packet symbols 0 upwards, and the tail block time-reversed, ``g[j]`` at packet symbol ``N - 1 - j``.
Each engine therefore meets ``g[0], g[1], ...`` in its own order, and ``t[n] = g[n]`` for both.

Combiner
~~~~~~~~

For each data symbol, with ``F`` the forward word and ``V`` the reverse word:

::

   llr  = sat_8((F.rel * F.llr + V.rel * V.llr + 128) >>> 8)        (I and Q alike)
   rel  = min(255, F.rel + V.rel)

The merged word ``{rel, llr_Q, llr_I}`` replaces ``F`` in the forward soft-output SRAM, and the output formatter sends its I and Q LLRs.
