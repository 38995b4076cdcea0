Juneberry-ecc specification
===========================

Juneberry-ecc is the soft-decision decoder of the read-retry path of an SSD
controller. It decodes a 2 KB codeword of 64 rows of 256 bits. Each row is a
polar code, decoded by successive-cancellation list (SCL) decoding with eight
paths, and the rows are tied together by four Reed-Solomon codes over
GF(2^8), one for each of four decoding stages. The ports, packets and
registers are in the interface note. This document gives the arithmetic, the
units and their schedule, clocks, modes, the floorplan and the budgets.

Code structure
--------------

A row's bit vector ``u`` (positions 0 to 255) is encoded as
``x = u F^(⊗8)`` with ``F = [[1, 0], [1, 1]]`` and no bit reversal, so for a
node of size ``n`` the left half of its code bits is ``(u_L ⊕ u_R) G`` and the
right half ``u_R G``.

The positions of a row fall into base-frozen positions ``F_1`` (value 0), four
symbol sets ``S_1`` to ``S_4`` of eight positions each, and data positions.
Stage s decodes every row with the frozen set ``F_s``, where
``F_(s+1) = F_s ∪ S_s``. A frozen position takes its known value: 0 in ``F_1``,
and the corrected stage symbol bit in ``S_1`` to ``S_(s-1)``.

The stage symbols of the 64 rows form a codeword of a Reed-Solomon code with
``p_s`` parity symbols. The symbol of row ``r`` is the coefficient of
``x^(63 - r)``, so rows ``64 - p_s`` to 63 hold the parity. The field is
GF(2^8) with the primitive polynomial ``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D) and
``α = 2``. The generator polynomial has the roots ``α^1`` to ``α^(p_s)``.

Frozen sets
~~~~~~~~~~~

The reference model orders the 256 positions by their Bhattacharyya parameter
at one design SNR, as in "Rate-Adaptive Concatenated Polar-Staircase Codes for
Data Center Interconnects", section 2, and moves the rate by freezing more or
fewer positions of that one order. With ``Z_1 = exp(-Es/N0)``, a node of size
``n`` gives ``2 Z - Z^2`` to each position of its left half and ``Z^2`` to the
matching position of its right half. The least reliable 24 positions form
``F_1``, the next 8 form ``S_1``, and so on to ``S_4``. This reference
configuration has 200 data positions a row and parity counts
``p = (16, 12, 8, 8)``. The design SNR is 2 dB.

Quantization and arithmetic
---------------------------

The decoder is bit-true to the rules below, so the testbench compares every
decided bit.

- Channel LLRs are 4-bit and are sign-extended to 6 bits. Tree LLRs are 6-bit
  two's complement, saturated to -31 to 31.
- ``f(a, b)``: magnitude ``min(|a|, |b|)``, negative exactly when one of ``a``,
  ``b`` is negative.
- ``g(a, b, β)``: ``sat(b + a)`` for ``β = 0`` and ``sat(b - a)`` for ``β = 1``,
  with ``sat`` clamping to -31 to 31.
- The hard decision of ``λ`` is 1 when ``λ < 0`` and 0 otherwise. The penalty of
  deciding ``v`` at a leaf with LLR ``λ`` is ``|λ|`` when ``v`` differs from the
  hard decision, and 0 otherwise.
- Path metrics are 13-bit unsigned and saturate at 8191. A row starts with path
  0 at metric 0 and paths 1 to 7 at 8191. A real path never reaches 8191,
  because its metric is at most 256 x 31 = 7936.

List decoding
~~~~~~~~~~~~~

The decoder keeps eight slots, numbered 0 to 7, each with a path metric, a
decided bit vector and the tree values that SC decoding needs.

- Data bit ``i``: slot ``k`` gives the candidates ``c = 2 k`` (bit 0) and
  ``c = 2 k + 1`` (bit 1), with metric ``m_c = min(8191, PM_k + penalty)``. The
  rank of candidate ``c`` is the number of candidates ``d`` with ``m_d < m_c``, or
  ``m_d = m_c`` and ``d < c``. Slot ``j`` of the next step takes the candidate of
  rank ``j``, for ``j`` = 0 to 7: the path of slot ``c / 2`` extended by bit
  ``c mod 2``.
- Frozen bit ``i`` with known value ``v``: each slot decides ``v`` and adds its
  penalty, saturating. Slots keep their places.
- All-frozen node: a node of size 2 to 128 whose leaves are all frozen, and
  whose parent node is not, is decided in one step. Its code bits ``β`` are the
  encoding of the known values of its leaves, and each slot adds
  ``Σ penalty(λ_j, β_j)`` over the node's LLRs to its metric, saturating once.
  Its leaves take their known values.
- At the end of the row the slot with the smallest metric is taken, the lowest
  slot on a tie.

The row decoder returns the decided bits of the stage symbol, and in stage 4
and in the repeat decoding all 256 decided bits.

Reed-Solomon decoding
~~~~~~~~~~~~~~~~~~~~~

For stage s with ``p = p_s`` and ``t = p / 2``:

- Syndromes ``S_j = Σ_r c_r α^(j (63 - r))`` for ``j`` = 1 to ``p``. All zero
  means the stage is correct as decided.
- Berlekamp-Massey gives the error locator ``Λ`` and its register length ``L``.
- The stage succeeds when ``L ≤ t``, the degree of ``Λ`` is ``L``, and the Chien
  search finds exactly ``L`` roots among the 64 positions ``α^-(63 - r)``.
- Error values follow from Forney's formula, ``e = Ω(X^-1) / Λ'(X^-1)`` with
  ``X = α^(63 - r)`` and ``Ω = S Λ mod x^p``.
- On success each located symbol is XORed with its error value, and the count
  of corrected symbols grows by ``L``. On failure no symbol changes and the
  stage's failure bit is set. ``p = 0`` always succeeds.

The length test rejects locators that the degree and root tests alone accept,
for example syndromes ``S_1 = 1`` and ``S_2`` to ``S_8 = 0``, whose locator
returns to 1.

Repeat decoding
~~~~~~~~~~~~~~~

After the stage 4 correction, every row whose corrected stage 4 symbol differs
from the decided one is decoded
once more with the frozen set ``F_4 ∪ S_4`` and the known values of all four
stages. Its 256 decided bits replace the row in the output buffer. A wrong SCL
path usually also carries wrong data bits, and no outer code would mend them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memories
   * - input buffer
     - ``input_buffer``
     - 8 x ``sram_256x64``: slot A and slot B of 4 each
   * - stage sequencer
     - ``stage_sequencer``
     - flops: configuration, symbol store, status queue
   * - row decoder, ``ROW_DECODERS`` copies
     - ``row_decoder``
     - ``sram_64x256`` tree memory, 2 x ``rf_64x64`` (partial sums, path memory)
   * - Reed-Solomon stage decoder
     - ``rs_decoder``
     - flops
   * - output buffer
     - ``output_buffer``
     - 2 x ``sram_256x64``, one a codeword
   * - test access port
     - ``jtag_tap``
     - flops on ``tck``
   * - memory BIST
     - ``mbist_controller``
     - flops

``ROW_DECODERS`` is set in ``juneberry_pkg`` from the define
``JUNEBERRY_ROW_DECODERS``, 2 by default for ``juneberry_ecc`` and 4 in the
design file of the derivative ``juneberry_ecc_x4``. Row ``r`` of a stage goes to
decoder ``r mod ROW_DECODERS``.

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

A stage takes about 14,000 cycles with four row decoders, in inverse proportion
to their number. The goal holds for back-to-back codewords of the reference
configuration at the noise edge, with up to ``t_4`` repeat decodings each. It
is checked on the sustained workload run of the top testbench, which prints
``stage_cycles``, the mean interval between the status words of consecutive
decoded codewords divided by four: ``stage_cycles x ROW_DECODERS / 4`` must not
exceed 14,700 cycles (14,000 and 5%). With the bus and load overhead of each
row this leaves a row time ``T_row``, from ``ctl_start`` to ``res_request``, of
at most 860 cycles at the reference configuration.

The row decoder keeps the channel LLRs of its row in flops and forms the depth
1 values from them as it needs them. Its tree memory holds the depth 2 node of
each path, flops hold depths 3 to 6, and the depth 7 values and the leaves are
formed inside the decision loop. The row decoder note gives the schedule as
port cycles per depth and the measured cycles of each kind in every stage.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - measured
   * - ``T_row`` in stage 1, reference configuration
     - 860 cycles
     - 856 cycles (row decoder unit testbench)
   * - ``stage_cycles x ROW_DECODERS / 4``
     - 14,700 cycles
     - 14,311 cycles (workload run, ``stage_cycles`` 28,622 with two decoders)
   * - cells of one row decoder
     - about 60,000 planned (first estimate 20,000)
     - 59,600 (synthesis at high effort, buffers and ties aside)

The first synthesis counted 55,000 to 61,000 cells in one row decoder, three
times the first estimate. The decoder holds about 10,000 flops, because the
860-cycle row time cannot be met with a single-port tree memory that holds
depths 3 to 6: those depths and the channel LLRs stay in flops, and the
lazy-copy segment and depth pointers of eight paths need wide crossbars.
``ROW_DECODERS`` is therefore 2, the value in its range nearest the first
estimate of 80,000 cells for the block, and the goal is checked with two
decoders. The plan is corrected to about 147,000 cells and 16 SRAMs (10 in the
buffers and 3 in each decoder). The decoder is neither padded nor cut to reach
the first estimate.

We budgeted the stage of the four-decoder derivative ``juneberry_ecc_x4`` from a
trace of 1.0's workload run before changing its RTL. The trace came from a
separate build with probes bound to the sequencer and to the ports of every row
decoder, so the testbench itself was not changed. The workload holds two
codewords, so ``stage_cycles`` rests on one codeword interval (the four stages
and the repeat decoding of the second codeword), and each stage figure below on
one stage of that codeword.

The derivative has two bus register stages on each side of the centre where
1.0 has one. Decoders 0 and 3 sit in the outer tiles, so their request, grant,
result, load and start paths each take one more cycle. The budget takes 1.0's
measured figures, adds those cycles and gives every decoder 16 rows. Decoder 3
is an outer tile and is loaded last, so it ends every stage.

.. list-table::
   :header-rows: 1

   * - figure (cycles)
     - 1.0, measured (workload run, ``juneberry_ecc``, RTL)
     - x4, budget (1.0's figures and the added register stages)
     - x4, measured (workload run, ``juneberry_ecc_x4``, RTL)
   * - ``T_row`` in stages 1 to 4, ``ctl_start`` to ``res_request``
     - 856, 852, 847, 836
     - 856, 852, 847, 836 (same tile)
     - 856, 852, 847, 836
   * - result return, ``res_request`` to the last result beat at the sequencer
     - 6 (10 in stage 4, with four data beats)
     - outer tile 9 (13)
     - outer tiles 9 (13), inner tiles 6 (10)
   * - reload, last result beat at the sequencer to the next ``ctl_start``
     - 28
     - outer tile 29
     - outer tiles 29
   * - row period of one decoder in stage 1, ``ctl_start`` to ``ctl_start``
     - 890
     - outer tile 894
     - 894 (the inner tiles 890 or 894, because results are taken in row order)
   * - first round, first load beat of a stage to the last decoder's first ``ctl_start``
     - 59
     - 29 + 3 x 30 + 1 = 120
     - 120
   * - stage gap, last result beat of stages 1 to 3 to the first load beat of the next stage
     - 125, 111, 101 (RS decoder 114, 100, 90 of them)
     - 125, 111, 101
     - 125, 111, 101
   * - stage 4 tail, last result beat to the start of the repeat decoding
     - 90 (RS decoder 86)
     - 90
     - 90
   * - repeat decoding after stage 4, one round of one row
     - 932
     - 936 (decoder 0 is an outer tile)
     - 936
   * - codeword gap, end of the repeat decoding to the next codeword's first stage
     - 8
     - 8
     - 8
   * - ``stage_cycles``
     - 28,622
     - 14,623
     - 14,623

From the last result of one stage to the last result of the next, a stage takes
the stage gap, the first round, 15 row periods of decoder 3 and its last row.
For stage 2 of the derivative that is 125 + 120 + 15 x 890 + 852 + 9 = 14,456
cycles, as measured, and the budget matches the trace to the cycle in every
stage.

Most of the 1,230 cycles of a 1.0 stage beyond row decoding are per row: 34
cycles of result return and reload behind each of 32 rows. They halve with four
decoders. The parts that do not shrink are the stage gap, most of it the RS
decoder, the first round, in which four row loads take the one load bus in
turn, and the repeat decoding of a row, 936 cycles a codeword or 234 a stage.
The derivative comes out at 14,623 cycles, 0.5% under the goal. The largest
part that the sequencer sets is the reload. An outer decoder is idle for 38
cycles between rows, where the result handshake and the 20 load beats need 28.

With more than two decoders the sequencer therefore reloads early
(``EARLY_RELOAD`` in the design package). It claims each row and builds its
known values one row ahead of the job, and it loads a decoder again two cycles
after taking its result, or six cycles for a full row. The load order becomes
frozen mask, known values, channel LLRs, so that the four known beats cover the
input buffer's read latency. Grant and load beats pass the same number of
registers to any tile, so the first load beat reaches a decoder in the first
cycle in which its ``ctl_busy`` is low.

.. list-table::
   :header-rows: 1

   * - figure (cycles), workload run, ``juneberry_ecc_x4``, RTL
     - reload on the last result beat
     - early reload
   * - row period of an outer decoder, stage 1
     - 894
     - 884
   * - first round
     - 120
     - 121 to 126
   * - repeat decoding of one row
     - 936
     - 946
   * - ``stage_cycles`` (one codeword interval)
     - 14,623
     - 14,478

The remaining 780 or so cycles a stage beyond 16 rows of 856 are the RS
decoder's tail (86 to 114 cycles), the first round on the shared load bus, and the repeat
decoding, about 237 a stage for this codeword and up to about 120 more for
codewords with five to eight repeated rows. Two-decoder builds keep the
released schedule. Their elaboration is unchanged, and 1.0's synthesized
netlist and bench logs are the same as before.

Row decoder ports
~~~~~~~~~~~~~~~~~

The row decoder is hardened once and placed ``ROW_DECODERS`` times. Every port
is registered at its boundary, with no logic between pin and flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset (active low, synchronous)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``DECODER_CHAINS``
     - the decoder's own scan chains, six with two decoders
   * - ``ld_valid``
     - in
     - 1
     - load beat for this decoder
   * - ``ld_kind``
     - in
     - 2
     - 0 frozen mask, 1 known values, 2 channel LLRs, 3 stage symbol mask (the eight positions of ``S_s``)
   * - ``ld_index``
     - in
     - 4
     - beat number within the kind: 0 to 3 for masks, 0 to 15 for LLRs
   * - ``ld_data``
     - in
     - 64
     - mask and known-value beats as in the configuration packet, LLR beats as in the codeword packet
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse: decode the loaded row
   * - ``ctl_full``
     - in
     - 1
     - with ``ctl_start``: return all 256 decided bits (stage 4 and repeat decoding)
   * - ``ctl_busy``
     - out
     - 1
     - high from the second cycle after ``ctl_start`` at the pins until the last result beat has been sent
   * - ``res_request``
     - out
     - 1
     - the result is ready and waits for the bus
   * - ``res_grant``
     - in
     - 1
     - one-cycle pulse: the decoder sends its result beats from the second cycle after it at the pins
   * - ``res_valid``
     - out
     - 1
     - result beat
   * - ``res_data``
     - out
     - 64
     - beat 0: stage symbol in bits 7:0; with ``ctl_full``, beats 1 to 4: decided bits as in the output stream
   * - ``res_last``
     - out
     - 1
     - last result beat
   * - ``bist_active``, ``bist_clear``, ``bist_valid``, ``bist_write``, ``bist_pattern``
     - in
     - 1
     - BIST broadcast
   * - ``bist_address``
     - in
     - 8
     - BIST broadcast
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags: tree, partial-sum and path memory

The frozen mask and the symbol mask are loaded once a stage (and again after a
core reset, which clears them), the known values and LLRs once a row, in any
order, and only while ``ctl_busy`` is low. Because both sides register the
ports, every handshake takes two cycles from pin to pin. The sequencer grants the
result bus in row order.

Infrastructure wrappers
~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM, clock gate and synchronizer is behind a wrapper.

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable`` (``scan_en``), ``gated_clk``
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q`` (parameter ``WIDTH``)
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
   * - ``sram_256x64``
     - ``clk``, ``rst_n``, ``scan_en``, ``clock_enable``, ``ce``, ``we``,
       ``address[7:0]``, ``write_data[63:0]``, ``read_data[63:0]``, BIST
       broadcast, ``bist_fail``
   * - ``sram_64x256``
     - as ``sram_256x64`` with ``address[5:0]`` and 256-bit data
   * - ``rf_64x64``
     - ``clk``, ``rst_n``, ``scan_en``, ``clock_enable``, ``read_enable``,
       ``read_address[5:0]``, ``read_data[63:0]``, ``write_enable``,
       ``write_address[5:0]``, ``write_data[63:0]``, BIST broadcast, ``bist_fail``

``clock_enable`` opens the SRAM's clock gate. It must come from a register of
the unit, rise at least two cycles before the first access, and may fall in the
cycle after the last access, because the wrapper registers it beside its gate. Read data appears in
the cycle after the access and is held until the next read. The BIST collar in
each SRAM wrapper registers the broadcast, drives the SRAM while
``bist_active`` is high, and compares the read data with the expected pattern
itself, so the broadcast may reach each collar through any number of pipeline
registers. A 64-word memory ignores BIST operations with addresses 64 and
above.

Reed-Solomon decoder ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronized reset, clock gate test enable
   * - ``start``
     - in
     - 1
     - one-cycle pulse: a stage begins, take ``parity``
   * - ``parity``
     - in
     - 5
     - ``p_s``, even, 0 to 16
   * - ``symbol_valid``, ``symbol``
     - in
     - 1, 8
     - the stage symbols of rows 0 to 63, in row order, gaps allowed
   * - ``correction_valid``, ``correction_row``, ``correction_value``
     - out
     - 1, 6, 8
     - one located error: XOR the value into the row's symbol
   * - ``done``
     - out
     - 1
     - one-cycle pulse after the last correction
   * - ``failed``, ``corrected_count``
     - out
     - 1, 4
     - valid with ``done``

``done`` comes at most 200 cycles after the symbol of row 63. Corrections are
only given when the stage succeeds.

Memory BIST and TAP ports
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``jtag_tap``
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
       ``mbist_request`` (out), ``mbist_acknowledge``, ``mbist_result[2:0]``,
       ``mbist_fail[24:0]`` (in, from the ``clk`` domain)
   * - ``mbist_controller``
     - ``clk``, ``rst_n``, ``scan_en``, ``request`` (from ``tck``),
       ``acknowledge``, ``result[2:0]``, ``fail_flags[24:0]``,
       ``codeword_in_flight``, ``bist_active``, BIST broadcast out,
       ``sram_fail[24:0]`` (in, from the collars)

``result`` and ``fail_flags`` are stable from the rise of ``acknowledge`` until
the controller sees the request low, through a core reset as well, so the TAP
samples them once its synchronized copy of ``acknowledge`` is high.
``codeword_in_flight`` is high from the cycle in which a packet header is
accepted (that cycle included) until the packet's data beats, status word and
output beats have all been transferred, so a grant never coincides with a new
header.

BIST broadcast
~~~~~~~~~~~~~~

``bist_clear`` (a one-cycle pulse) clears the fail flags. ``bist_valid`` with
``bist_write`` writes the pattern (all ones when ``bist_pattern`` is 1) at
``bist_address``. ``bist_valid`` without ``bist_write`` reads the address and
compares it with the pattern. ``bist_active`` stays high through the run,
opens every unit and SRAM clock gate, and gives the SRAMs to the collars.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - ``clk``
     - ``clk``
     - 0.952 ns
     - func, mbist
   * - ``clk``
     - ``clk``
     - 10 ns
     - shift
   * - ``tck``
     - ``tck``
     - 20 ns
     - all

- func: ``test_mode`` 0, ``scan_en`` 0. shift: ``test_mode`` 1, ``scan_en`` free.
  mbist: functional settings with the collars driving the SRAMs.
- ``rst_n`` enters ``reset_sync``, which registers it twice on ``clk`` in both
  directions. Its output resets every ``clk`` flop synchronously, forces every
  clock gate open, and holds ``in_ready``, ``out_valid`` and ``sts_valid`` low.
  In ``test_mode`` the reset of the flops follows ``rst_n`` directly, while the
  three handshakes stay gated by the synchronizer's second stage, so that no
  path runs from the ``rst_n`` pin to a stream port in any mode.
- ``trst_n`` resets the TAP asynchronously through its own ``reset_sync``.
- The request from the TAP to the BIST controller and the answer back are
  levels, each crossing through ``sync_2ff``. The TAP raises the request, the
  controller answers by raising the acknowledge with a stable result, and the
  TAP then drops the request and the controller the acknowledge. An answer
  stands through a core reset until the TAP has taken it. After a core reset
  the controller answers a request that is still high and not yet answered with
  result 4 (aborted) and starts nothing. A TAP reset drops the request; a run
  in progress completes and then ends ``bist_active`` without an acknowledge.

Clock gating
------------

Each unit has a clock gate at its clock entry (each row decoder, the RS decoder,
the input buffer write side, the output buffer, the sequencer datapath, the bus
pipeline registers, and each SRAM clock pin), and register groups inside units
have their own gates. Each enable is registered next to its gate, and every
enable is forced on by the synchronized reset and by ``bist_active``. At least
95% of the flops are behind a gate, and every SRAM is disabled and its clock
stopped while no codeword is in flight.

Floorplan
---------

The block is a 4:1 strip of 564.7 x 141.2 um at 62% starting utilization, with
one row decoder tile (151.0 x 121.2 um) at each end, the input and output buffer
SRAMs and the top-level logic between them, and a 10 um bus channel along the
north edge. LLRs, ``clk`` and ``rst_n`` enter at the middle of the south edge,
decisions and status words leave at the middle of the north edge, and the TAP
and scan pins are on the west edge. Signals use M1 to M7 (M2 to M6 inside the
row decoder), and M8 and M9 carry the grid from the bumps. The floorplan note
derives these sizes from the synthesized netlists.

Derivative with four row decoders
---------------------------------

``juneberry_ecc_x4`` is a second top level of the same RTL, elaborated with the
defines of ``designs/juneberry_ecc_x4.json``. It places four copies of the
``row_decoder`` tile as signed off for 1.0, not hardened again, and holds 22
SRAMs (8 and 2 in the buffers, 3 in each tile). Its ports, clocks, modes and
port budgets are those of ``juneberry_ecc``, and it is timed by the same
constraints. Its throughput goal is the bare ``stage_cycles`` of the workload
run, at most 14,700 cycles, with no normalization.

.. list-table::
   :header-rows: 1

   * - define
     - ``juneberry_ecc``
     - ``juneberry_ecc_x4``
   * - ``JUNEBERRY_TOP`` (top module name)
     - ``juneberry_ecc``
     - ``juneberry_ecc_x4``
   * - ``JUNEBERRY_ROW_DECODERS``
     - 2
     - 4
   * - ``JUNEBERRY_SCAN_CHAINS``
     - 16
     - 28
   * - ``JUNEBERRY_TOP_FLOPS`` (the top's scan flops, placed)
     - 6,750
     - 7,122

The IDCODE's part number follows the decoder count: ``1EC00001`` for the two
decoders of 1.0 and ``1EC04001`` for the derivative, so that a tester can tell
the two apart. With more than two decoders the sequencer reloads early
(``EARLY_RELOAD``, above).

Scan chains
~~~~~~~~~~~

Each tile keeps its six chains of 1,675 or 1,676 flops, which gives 24 tile
chains and four of the top's own. Four own chains hold 1.0's top within 1% of
the mean, but the derivative's 7,122 flops would make them 1,781 long, 5.3% over
the mean of 1,691. The design package therefore fills the top's own chains to
the mean and gives each tile chain an equal share of the rest,
``FOLLOW_FLOPS`` (15), which the layout stitches behind the tile. Every chain
then holds 1,690 or 1,691 flops. With two decoders ``FOLLOW_FLOPS`` is 0.

Memory BIST
~~~~~~~~~~~

The BIST controller drains ``2 x 8 + 4 + 2`` cycles after the last operation,
enough for eight register stages each way. The farthest tile of the derivative
is three stages away in each direction (two bus stages and the tile's boundary
register) and its collar takes four, so its last compare is in the fail flags
ten cycles after the operation, within the drain.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 748.4 x 187.1 um (140,041 um2), a 4:1 strip at 62% starting
utilization (61.7% at the floorplan). The four tiles stand in one row on the
south edge, the west pair mirrored, and leave a bus channel of 62 um along the
north edge. The input buffer stands at the south edge between the inner tiles,
under the stream input pins, and the output buffer at the north edge under the
stream output pins. Each tile's stage of the load, result and BIST pipelines is
held in two boxes in the channel over the tile pins that it serves, 12 um deep.

RTL freeze
----------

The RTL is frozen as of commit b99bae7, which gates the stream handshakes
with the reset synchronizer's output. Three changes followed, each with a reason
from a report, a failing test or a review finding. Sign-off's RTL check read one register array
of the row decoder as a memory, and the array is now packed (commit 0cd9011).
The four-state reset check of the final netlists found ``out_last`` unknown
for one sample after the reset's assertion, and the port is now masked by the
reset synchronizer's clocked output like ``out_valid`` (commit 8959ccf). With
two decoders the scan chains were shared out as planned for four, so the
decoders' chains held five times the flops of the top's, and the row decoder's
scan ports now take ``DECODER_CHAINS`` bits from the design package, six with
two decoders (design review DR22, commit c8b0fc1). The outline that 62%
starting utilization gives in a 4:1 strip is fixed with the RTL:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization at the floorplan
   * - ``juneberry_ecc``
     - 564.7 x 141.2
     - 562.6 x 139.1
     - 61.5%
   * - ``row_decoder``
     - 151.0 x 121.2
     - 148.9 x 119.1
     - 64.5%

The top's utilization sits 0.5 points under 62% because the tile's height
sets the core's height (see the floorplan note). From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test, and
the commit names it.

The derivative changed shared RTL twice, each time so that the two-decoder
elaboration stays as released. The design package takes its sizes and the
top's name from defines whose defaults are 1.0's (commit 4d9a997), and the
sequencer's early reload is derived from the decoder count (commit f765971).
1.0's synthesized netlists and GDS files are the same before and after both.
