Verification
============

The top-level testbench ``tb_juneberry_ecc`` (``tests/tb_juneberry_ecc.sv``)
drives juneberry-ecc through its ports alone and compares every output beat and
status word with the reference model. It was written from the interface note
and the specification, not from the RTL. The design stands once, as ``dut``,
and the bench reads ``ROW_DECODERS`` from ``juneberry_pkg``.

Structure
---------

- A source sends the input stream of the current phase from
  ``tests/cases/<run>/``. It keeps a beat stable until it is taken and, outside
  the workload run, inserts random gaps (one beat in four is preceded by one to
  four idle cycles).
- Two sinks take the output and status streams with a ready pattern set by the
  run (always high, random at 75%, or random with holds of 20 to 600 cycles)
  and compare each transfer with the next expected entry in order.
- ``tb_stream_rules`` (two instances) checks that ``out_valid`` and ``sts_valid``
  never fall without a transfer and that the payload is stable while valid is
  high and ready is low.
- ``tb_tap_driver`` is an IEEE 1149.1 master. It changes ``tms`` and ``tdi`` on the
  falling edge of ``tck`` and samples ``tdo`` on the next rising edge, and it
  fails a shift cycle in which ``tdo_en`` is not high. ``tck`` runs at 20 ns in
  the runs that use the TAP, and only during the opening TAP reset in the
  others.

The case files are written by ``model/gen_cases.py``. For each phase there are
stimulus, expected data and expected status files, and ``counts.hex`` gives
their lengths. The bench fails when a file is missing or holds more or fewer
lines than ``counts.hex`` states, or when ``counts.hex`` gives a different number
of phases than the run uses.

Checks in every run
-------------------

- Every output beat (``out_last`` with ``out_data``) and every status word equals
  the expected one, in order. The first mismatch is printed with its phase and
  index, and the run stops with ``BENCH FAIL``.
- Every expected beat and word arrives, and none beyond them.
- ``in_ready``, ``out_valid`` and ``sts_valid`` are low from the third ``clk`` edge
  after ``rst_n`` falls until it rises, at power-up and at every later reset.
- After the first core reset has acted, ``in_ready``, ``out_valid`` and
  ``sts_valid`` are never X or Z, nor is the payload of a valid beat. After the
  first TAP reset ``tdo_en`` is never X or Z, and it is low whenever ``trst_n``
  has been low for more than 1 ns.
- A watchdog fails the run after 200,000 ``clk`` cycles with no transfer on any
  stream (more than twice the decode time of one codeword), except during the idle
  time of the quarter run. A run also fails after 3,000,000 cycles.

Runs
----

Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``.
``+period_ns`` sets the ``clk`` period (0.952 ns) and ``+cases=DIR`` replaces
``tests/cases``. The runs use the model's phases, and a phase that follows a
core reset starts with its first beat already offered in the cycle in which
``rst_n`` rises. That beat must be taken within 100 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - run
     - sequence and checks
     - figures
     - covers
   * - ``workload``
     - Configuration and two noise-edge codewords back to back, with both
       ready signals high. The second codeword is loaded while the first
       decodes, so the interval between their status words is one decode.
     - ``stage_cycles``, ``row_decoders``, ``steady_start_ns``, ``steady_end_ns``
     - DR1, throughput goal, full-load activity
   * - ``quarter``
     - Configuration and one codeword, then idle for three times the
       codeword's decode time (header taken to status word).
     - ``decode_cycles``, ``quarter_start_ns``, ``quarter_end_ns``
     - quarter-load activity
   * - ``idle``
     - Configuration, then 20,000 idle cycles.
     - ``idle_start_ns``, ``idle_end_ns``
     - idle activity
   * - ``resets``
     - Phase 0: after the configuration status, while codeword A decodes and
       500 data beats of B have been sent, ``rst_n`` is pulled low, and IDCODE
       is read through the TAP while it is low. Phase 1 sends the rest of B (a
       packet error) and a codeword, which must be reported as not configured
       because the reset cleared the configuration. Four configurations
       follow, during which ``trst_n`` is pulsed for 37 ns, and IDCODE and
       BYPASS are checked at once. A BIST run then passes. The last codeword
       is held back until ``trst_n`` is low again, and ``trst_n`` stays low,
       with random ``tms``, until its status word has arrived. The codeword
       must decode with the configuration from before the BIST run. IDCODE is
       read right after the release. ``out_ready`` is held low from the
       codeword on, and once its status word has been taken and its output
       beats wait, a BIST request must be refused (result 3). Phase 2
       configures ``REFERENCE`` and sends a codeword, and ``rst_n`` falls
       500 cycles after its last beat, while the row decoders are in the
       middle of stage 1 rows. Phase 3 configures ``REFERENCE`` again and
       sends a codeword at sigma 0.40, which must decode. Its stage 1 has data
       bits among the first 32 leaves, so a row decoder that starts a row at
       the walk depth that the reset left would decide them wrongly.
     -
     - DR3, DR5, DR6, each reset in mid-traffic and an access right after it
   * - ``malformed``
     - A codeword before any configuration (not configured), then a bad
       check, an unknown type, a wrong length field, a short and a header-only
       codeword, a long configuration, a configuration that ends after 10
       data beats and a codeword with 6 beats past its length, each followed
       by a good configuration, and a codeword.
     -
     - DR6
   * - ``backpressure``
     - Codewords with exactly ``t_s`` and ``t_s + 1`` symbol errors in every
       stage. Four short codewords (250 data beats, then ``in_last``) follow
       while both input slots are still full. Their beats must wait until the
       first codeword has finished, and each gives a packet error.
       Configuration Y then changes the frozen sets and parity counts, six
       rejected configurations follow (the first with ``p_2 = 18``), and a
       third codeword must decode with Y. Both ready signals stall at random
       with long holds. ``out_ready`` stays low until a quarter more than one
       decode (the interval between the first two decoded status words) after
       the second decoded status word, so that the first two codewords fill
       both output slots while the third decodes up to its last stage. Its
       status word must not arrive in that time. In the middle of the third
       codeword's output ``out_ready`` is held low for 300 cycles with a beat
       waiting, then ``rst_n`` is low for 10 cycles. Phase 1 holds only a
       configuration, and ``out_valid`` must stay low to the end of the run.
     -
     - DR4, DR7
   * - ``mbist``
     - BIST from idle through MBIST_START: ``in_ready`` must fall within 2,000
       cycles of the request and stay low for at least 2,560 cycles (ten
       March C- passes over 256 words), and MBIST_STATUS must give result 1
       with no fail flag. IDCODE is then read three times through Pause-DR
       (from Capture-DR at once, after 13 bits and after all 32 bits), each
       time after an instruction scan through Pause-IR. A second run ends
       with a 10-cycle core reset 47 cycles after ``in_ready`` rises, while
       the acknowledge is high: MBIST_STATUS must read ``10000000`` once the
       request is answered and again 2 us later. A third run is
       started and ``trst_n`` pulled low during it: IDCODE is read after the
       release, and MBIST_STATUS must then show no request and no result. A
       fourth run is aborted by a 10-cycle core reset and must give result 4.
       Phase 1 (a configuration) follows at once, and the source pauses after
       8 of its beats, while a request must be refused.
     -
     - DR5, DR3, DR13, DR37
   * - all
     - Every run prints ``FIGURE cycles`` with its length in ``clk`` cycles.
     - ``cycles``
     -

``stage_cycles`` is the mean interval between the status words of consecutive
decoded codewords, divided by four. The power window of the workload runs from
the first to the last decoded status word, when the decoder runs without a
break.

Codewords of the light runs
---------------------------

The runs ``resets``, ``malformed`` and ``backpressure`` decode with one of
three configurations that ``model/gen_cases.py`` builds from the reliability
order, except that aligned blocks in the second half of the row are taken
first. The symbol positions of the four stages then fill those blocks, so from
stage 2 on they become all-frozen nodes of 2 to 64 leaves with nonzero known
values, and they are reached after the list has forked.

.. list-table::
   :header-rows: 1

   * - name
     - ``|F_1|``
     - blocks taken first (first position, leaves)
     - parity counts
     - codewords
   * - ``BLOCKED``
     - 150
     - (176, 8), (208, 16), (236, 4), (250, 2), (146, 2), (116, 4),
       (194, 2), (226, 2)
     - 16, 16, 16, 16
     - resets, backpressure (``t_s`` and ``t_s + 1``)
   * - ``BLOCKED_WIDE``
     - 140
     - (160, 32), (224, 8), (202, 2), (218, 2), (244, 4), (138, 2), (154, 2)
     - 16, 16, 14, 14
     - malformed
   * - ``BLOCKED_HALF``
     - 136
     - (192, 64), (170, 2), (178, 2), (186, 2)
     - 14, 14, 12, 12
     - backpressure (Y)

Every decoded codeword of these runs holds contradictory rows, whose LLRs are
drawn evenly from -5 to 5 with no relation to the code, and its other rows get
noise at sigma 0.7. The eight paths of a contradictory row stay close in
metric, so a wrong LLR, penalty, pointer or rank bit changes the decided row.
A contradictory row almost always decides a wrong symbol, so the first two
codewords of ``backpressure`` take exactly ``t_s`` (8) and ``t_s + 1`` (9)
symbol errors a stage from that many contradictory rows, and the generator
keeps a codeword only when the counts are exact. The other codewords hold
``min(p_s)/2 - 1`` of them, which leaves room for one error from the noise,
and every stage corrects them. Such a row reaches the output in stage 4 and
again in the repeat decoding, because its stage 4 symbol is always corrected.

The repeat decoding takes its largest all-frozen node whole. Saturation in
``g`` makes that differ from taking the node in parts, so in two codewords the
generator draws each contradictory row again until its repeat decoding
changes when the node is split:

- ``malformed`` (``BLOCKED_WIDE``): the node of 32 leaves at 160, with its
  right half decided as two nodes of 8;
- ``backpressure`` Y (``BLOCKED_HALF``): the node of 64 leaves at 192, split
  along the way to the four leaves at 240.

Choices where the specification is silent
-----------------------------------------

- The core reset of the ``resets`` run lasts as long as the IDCODE read
  (about 900 ``clk`` cycles), because one TAP access takes about 40 ``tck``
  periods. The other core resets last 10 cycles.
- After ``trst_n`` rises the bench keeps ``tms`` high for two ``tck`` cycles
  before it leaves Test-Logic-Reset, because the release is synchronized on
  ``tck``. The IDCODE read follows in the next cycles.
- A TAP reset clears the BIST result held in the TAP, so MBIST_STATUS reads
  bits 31:28 as zero after it.
- ``in_ready`` is high when no packet is in flight and the input is waiting for
  a header, so that its fall marks the grant of a BIST run.

Results
-------

Every run passes on the RTL in the sign-off command's bench check
(``signoff run signoff/juneberry_ecc.toml --only design,bench``, verdict PASS
for design and bench), with two row decoders. The table gives the length of
each run and the simulator's CPU time, which is what the command adds up. The
machine was shared with other jobs, so the seconds vary by about a third from
one measurement to the next. We therefore timed the present runs and the
previous ten-run bench together, one beside the other on the same RTL, and
quote the ratio.

.. list-table::
   :header-rows: 1

   * - run
     - decoded codewords
     - ``clk`` cycles
     - seconds
   * - ``workload``
     - 2
     - 230,878
     - 16.5
   * - ``quarter``
     - 1
     - 465,543
     - 10.6
   * - ``idle``
     - 0
     - 20,518
     - 0.2
   * - ``resets``
     - 1
     - 106,988
     - 5.0
   * - ``malformed``
     - 1
     - 100,363
     - 5.8
   * - ``backpressure``
     - 3
     - 318,069
     - 16.3
   * - ``mbist``
     - 0
     - 15,869
     - 1.0
   * - all
     - 8
     - 1,258,228
     - 55.4

In three such measurements the seven runs took 52.6, 53.0 and 55.4 s and the
previous ten runs beside them 91.0, 85.5 and 100.4 s, so the present runs take
about 58% of the time of the previous ones, with 67% of their cycles. The
table gives the last of them. In the sign-off command's bench check the runs
took 43, 53 and 54 s in three runs at different loads, all over the 40 s that
the command asks for. We did not measure them on a quiet machine.

The ``mbist`` run has since gained a core reset while the answer of its
second run waits, which takes it to 22,741 cycles. In the sign-off runs of
R27 and D5 the simulator's wall times of the runs added up to 34.3 s for
1.0's seven and 47.7 s for the derivative's nine, while the own checks ran
on the machine's other cores; in the release run of 1.2, alone on the
machine, they took 23.7 s and 35.8 s.

The workload gives ``stage_cycles`` 28,622, and the quarter run measures
``decode_cycles`` 116,240 for its reference codeword. Each BIST run holds
``in_ready`` low for 2,588 cycles.

The runs were cut from ten to seven without dropping a check. The
``tap_reset`` sequence now follows the core reset in ``resets``, whose decoded
codeword also serves the BIST checks that needed one (the configuration kept
through a BIST run and the refusal while output beats wait), so ``mbist``
decodes nothing. The configuration change and the rejected configurations
moved into ``backpressure``, whose first two codewords are the ``t_s`` and
``t_s + 1`` codewords of the former ``rs_limits`` run. A decoded light
codeword costs about 90,000 cycles, and a reference one about 116,000.

Coverage
--------

``signoff run signoff/juneberry_ecc.toml --only coverage`` and the same for
``signoff/row_decoder.toml`` measure line and branch coverage over all runs of
the level's testbench. There are no exclusions.

.. list-table::
   :header-rows: 1

   * - level and testbench
     - lines
     - branches
   * - ``juneberry_ecc``, ``tb_juneberry_ecc``
     - 98.8% (2,036 of 2,061)
     - 98.3% (948 of 964)
   * - ``row_decoder``, ``tb_row_decoder``
     - 99.8% (976 of 978)
     - 99.8% (416 of 417)

Before these changes the top level stood at 98.7% and 96.6% and the row decoder
at 99.6% and 99.3%, on the RTL of that time. The scans through Pause-DR and
Pause-IR in ``mbist`` and the two new packet errors of ``malformed`` took the
TAP's branches and the input's framing branches in. What remains at the top:

- the default arm of four state machines;
- the BIST fail result, because the ports cannot make an SRAM fail;
- the Reed-Solomon paths for ``p_s = 0``, for a stage without errors and for a
  locator longer than ``t_s`` (the ``t_s + 1`` codeword fails on the root count
  instead), and a symbol in the first cycle of a stage;
- in the row decoder, a row whose every position is frozen, an all-frozen node
  below 16 leaves that ends the row, and an all-frozen depth 1 node, all of
  which the row decoder testbench reaches.

At the row decoder level only the default arm of the state machine is left.

Mutants
-------

``signoff run signoff/juneberry_ecc.toml --only mutants`` and the same for
``signoff/row_decoder.toml`` draw 30 mutants over all modules and 20 in control
logic at each level. The bars are 26 of 30 and 14 of 20. The figures below
are for the RTL of commit 0cd9011, as are those of the results and coverage
above. A sweep took 34 minutes at the top level and 13 at the row decoder
level on three threads of the loaded machine, against 44 and 17 minutes with
the previous testbenches on the RTL of the time.

.. list-table::
   :header-rows: 1

   * - level and testbench
     - all modules
     - control logic
   * - ``juneberry_ecc``, ``tb_juneberry_ecc``
     - 26 of 30 (one more proved equivalent)
     - 18 of 20 (one more proved equivalent)
   * - ``row_decoder``, ``tb_row_decoder``
     - 29 of 30
     - 17 of 20 (one more proved equivalent)

The top level gained two control mutants over the previous bench, which
caught 16 of 20 of the same draw:

- The codeword that ``resets`` sends after the core reset must be reported as
  not configured. It catches a configuration clock gate that the reset does
  not open, so that the configuration survives the reset.
- The rows of the ``malformed`` codeword whose repeat decoding depends on the
  all-frozen node at 160 being taken whole catch a missing all-frozen flag of
  the node of 16 at 176 in one decoder.

While the runs were being merged, a mutant sweep of an intermediate bench
caught only 23 of 30. Fewer decoded codewords left fewer contradictory rows,
and a leaf adder bit of one path and an inverted all-frozen flag below the node
at 192 survived. The ``t_s`` and ``t_s + 1`` codewords now take their errors from
contradictory rows instead of erased ones, which catches the adder bit, and
the rows of ``backpressure`` Y are chosen as described above, which catches the
flag. Each of these was rerun alone against the mutant it was aimed at.

The three survivors of the top level's draw over all modules, in the sign-off
runs of R25 and R27, are a BIST pattern bit stuck at 1 on its way to one row decoder
(mutant 6), ``ctl_full`` sampled in every cycle (18), and pointer rows that are
not clocked during reset and BIST (19). We found no port sequence that shows
any of them, because a row decoder's BIST compares against the same pattern
bit it writes and every SRAM is written before it is read after a run,
``ctl_full`` does not change while a decoder is busy, and every pointer row is
set when its chunk is written. The control survivor (96) reads a partial-sum
chunk from memory after a short wait instead of from the open segment, which
only delays the pass. This is an analysis, not a proof.

At the row decoder level the BIST sequence catches a collar that never
compares, a fail flag that never sets and a partial-sum collar that ignores
the broadcast. The alternating rows catch an all-frozen flag whose operand is
stuck at 1, and the rows with a frozen half catch a depth 1 all-frozen node
that takes its penalty from the wrong operands. The survivor over all modules
moves the latch of the whole-row frozen flag from the wake state to the idle
state, which gives the same value because the masks are only loaded while the
decoder is idle. The three control survivors hold the gate of the all-frozen
penalty registers open, load the leaf-pair pointer in more states and read
the path memory in every cycle. Each leaves the values that are used as they
were, and none changed a result over 360 random rows with random frozen sets,
which we tried against them. This too is an analysis, not a proof.

Row decoder testbench
---------------------

``tb_row_decoder`` gained two groups of rows and a BIST sequence:

- rows whose frozen blocks alternate at one size (1 to 128 leaves), with
  either the right or the left child of every node at that depth all-frozen,
  random known values and quiet noise (sigma 0.3);
- rows with one half of the row frozen, so that a depth 1 node is all-frozen,
  with more random frozen positions and mostly contradictory LLRs;
- after the clean BIST passes, writes and reads at addresses 64 to 255 must
  change nothing and set no flag, because the memories have 64 words, reads
  against the wrong pattern must set all three flags, the flags must stay set
  through a clean read, and ``bist_clear`` must clear them.

The rows come from ``model/gen_row_cases.py`` and are appended after the
earlier ones, which stay as they were. The testbench checks 125 rows in
about 1.5 seconds.

Seen to fail
------------

Each check was seen to fail. A copy of earlier ``tap_reset`` cases with one
expected output beat changed in its last bit stops with ``BENCH FAIL`` at
output beat 99. A copy of the ``backpressure`` cases whose phase 1 holds a
codeword stops when that phase is loaded after the reset. Earlier copies with
one status word changed and one parity bit of a configuration flipped stopped
at the first differing status word. A missing case file, a short file and a
wrong count stop the run while the phase loads. Against a behavioural
stand-in with seeded faults, the bench failed on ``in_ready`` high during the
core reset, ``out_valid`` dropped without a transfer, a payload changed while
stalled, a stale beat after the reset, ``in_ready`` high during BIST,
``tdo_en`` high while ``trst_n`` was low, a wrong abort result and a design
that never finished a decode (the watchdog).

The checks added here were seen to fail on scratch copies of the RTL with one
seeded fault each, and on the sign-off command's mutants:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - failure
   * - ``codeword_in_flight`` ignores the output buffer
     - ``resets``
     - BIST result 1, expected 3 (cycle 109,464)
   * - stage 4 starts without a free output slot
     - ``backpressure``
     - the third codeword finished while both output slots were full
       (cycle 291,818)
   * - configuration gate not opened by the reset (mutant)
     - ``resets``
     - status word 1 of phase 1 is ``10000404``, expected ``40000404``
   * - all-frozen flag of the node of 16 at 176 stuck at 0 in one decoder
       (mutant)
     - ``malformed``
     - output beat 28 differs
   * - SRAM collar compare never enabled (mutant)
     - ``tb_row_decoder``
     - BIST fail flags 110 after reads against the wrong pattern
   * - operand of the all-frozen flag of leaves 238 and 239 stuck at 1
       (mutant)
     - ``tb_row_decoder``
     - case 94 (alternating blocks of one leaf), beat 4 differs
   * - depth 1 all-frozen penalty taken from the wrong operands (mutant)
     - ``tb_row_decoder``
     - cases 116 and 117 (right half frozen, contradictory)
   * - Pause-DR goes on to Shift-DR
     - ``mbist``
     - ``tdo_en`` is 0 in a shift state

The refusal during a paused configuration in ``mbist`` has not been seen to
fail, because no design that grants BIST there was run.

Open items
----------

- The runs took 34.3 s (1.0) and 47.7 s (derivative) in the sign-off runs of
  R27 and D5, on a loaded machine, and 23.7 s and 35.8 s in the release run
  of 1.2; the derivative's bench is over the 40 s that the sign-off command
  asks for when the machine is busy. Three reference decodes (workload and quarter) and
  the quarter run's idle time are more than half of it, and both are needed
  for the power activity.
- The specification's rule that ``p_s = 0`` always succeeds is not exercised,
  because no configuration of the cases has a stage without parity. No
  decoded codeword has a stage without symbol errors either, because every
  one of them is at the noise edge or holds contradictory rows.
- A BIST run that finds a fault (result 2 and its fail flags) is not
  exercised by the runs of ``juneberry_ecc``, because the ports cannot make an
  SRAM fail. The derivative's ``mbist_fault`` run plants one with the SRAM
  models' fault plug (below), and the row decoder testbench checks the flags
  of its own memories.
- Earlier versions of the ``mbist``, ``core_reset`` and ``idle`` runs passed in
  the four-state simulator. The present runs were not tried there. Gate
  simulation was not run.

Derivative juneberry_ecc_x4
---------------------------

The derivative's design file (``designs/juneberry_ecc_x4.json``) runs the
same seven runs from the same case folders, with four row decoders, and two
more:

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
   * - ``mbist_fault``
     - The SRAM models hold bit 141 of word 37 at 1 in every SRAM whose
       instance path ends in ``u_row_decoder.u_tree_memory.u_macro``, that is
       the tree memory of each of the four tiles (``+sram_stuck`` and its
       word, bit and value). A BIST run from idle must hold ``in_ready`` low
       for at least 2,560 cycles and end with result 2 (FAIL) and exactly the
       fail flags given by ``+bist_flags``: ``0092400``, flags 10, 13, 16 and
       19, the tree memories of tiles 0 to 3. The run takes 4,611 cycles and
       under a second, and fails at once without ``+sram_stuck`` or
       ``+bist_flags``.
   * - ``paths``
     - Two ``REFERENCE`` codewords carry the 23 rows of
       ``tests/cases/paths/rows.txt`` (12 and 11), each on four consecutive
       rows from row 0, and every other row noiseless. The sequencer gives
       row r of every stage to decoder r mod 4, because the dispatch starts
       at decoder 0 at each stage and goes round, so every decoder decodes
       one copy of each designed row in each stage. In the model every stage
       corrects nothing and every row is decided right. A changed stage
       symbol therefore shows as a correction (or a stage failure) in the
       status word, and a changed stage 4 decision in the output beats, so no
       change in any stage can be corrected away unseen.

March C- writes and compares each tile's data with the polarity that the bus
pipeline carries to it, so a stage that holds that bit constant still passes
a clean memory. With a cell stuck at 1 in every tile, a pattern bit held at 1
on the way to a tile drops that tile's flag. Run against the derivative's
mutant draw of D3 (the sign-off command's mutant build, with this bench), the
pattern bit of one bus stage stuck at 1 (mutant 9) gave ``0090000`` and
``BENCH FAIL: SRAM fail flags 0090000, expected 0092400``; with no mutant the
run passes. 1.0's bench runs were not changed for it.

The rows of ``paths`` come from ``model/gen_path_rows.py``, and the model note
describes how they are drawn and how the faults are injected. In the model the
23 rows show 102 of the 128 stuck bits of a slot's encoded path-memory term (8
slots, 8 bits, stuck at 0 and at 1): every fault of slots 0 to 3, 15 of slot 4,
10 of slot 5, 13 of slot 6 and none of slot 7. Those not shown are bit 3 stuck
at 0 in slot 4, bits 0, 1, 2 and 7 stuck at 0 and bits 2 and 5 stuck at 1 in
slot 5, bit 4 stuck at 1 and bit 5 at both values in slot 6, and all 16 of
slot 7.
Each row was kept for the faults that it shows in the model, and no row was
chosen for a mutant. Run against the derivative's mutant build of D3, the run
fails for mutant 16, the stuck bit 4 of slot 6 in tile 3 (``BENCH FAIL: phase
0: status word 2 is 10010b03, expected 10000b03``), which the model shows in
one row, and passes with no mutant. The run takes 110 us of simulated time
(two codewords).

Mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The full sign-off run of D3 caught 24 of the 30 mutants drawn over all modules
(the bar is 26) and 15 of the 20 in control logic (bar 14). Each survivor was
run again on the sign-off command's mutant build of that draw, and three of
them were examined with a probe (a module bound into every row decoder that
counts the states in question) and with the same change made in all four
tiles of a scratch copy of the RTL. The probe and the scratch copies are not
part of the repository.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
   * - 4
     - the test enable of tile 3's tree clock gate inverted, so that the tree
       clock runs whenever the tile's entry clock runs
     - survives; the registers on the tree clock with no gate of their own
       recompute their values from held inputs, so only power changes. The
       sign-off command sets such a mutant aside when its analysis finishes,
       which it did not on this design.
   * - 9
     - the BIST pattern bit of one bus stage stuck at 1
     - caught by ``mbist_fault``
   * - 12
     - the value that ``acknowledge`` keeps when a request starts a run in
       the idle state forced to 0
     - survives; ``acknowledge`` is cleared on every way into the idle state,
       so it is 0 there already. Analysis, not a proof.
   * - 16
     - bit 4 of the encoded second term of list path 6 in tile 3 forced to 0
     - caught by ``paths`` (status word 2 is ``10010b03``, expected
       ``10000b03``). Before that run it survived: with the same change in
       every path of every tile each run failed in its first or second
       codeword, but with path 6 of one tile alone no run showed it, nor a run
       of six more codewords at the noise edge (sigma about 0.45) tried
       against it, because the path that is decided at the end sits in slot 0
       at nearly every build
   * - 25
     - in the wake state the entry depth taken from the last depth plus one
       instead of 1, for a row whose root is not all-frozen
     - caught by ``resets`` in its phase 3 (status word 1 is ``1001040d``,
       expected ``1000040d``). A core reset does not pass through the wake
       state and does not reset ``depth`` (``row_decoder.sv`` lines 1083 to
       1094 and 1165 to 1189), so the first row after it wakes at the depth
       where the reset fell. The earlier phases wake after their reset into
       rows of ``BLOCKED``, whose stage 1 has no data bit below leaf 62, and
       they passed with the change in all four tiles. A finished row mostly
       leaves depth 7, which wraps to entry depth 0, but a row that ends in an
       all-frozen node of two or more leaves leaves that node's depth (depth 2
       after a repeat row of ``BLOCKED_HALF`` in ``backpressure``), so the
       change is also reachable without a reset
   * - 29
     - ``full`` taken from ``ctl_full`` in every cycle, not only at the start
     - survives; the probe found no cycle in any run where a busy tile's
       ``ctl_full`` differed from its ``full``: ``ctl_full`` does not change
       while a decoder is busy, as for the same survivor of 1.0's draw above.
       Analysis of the runs, not a proof.
   * - 90, 99, 100, 101, 109
     - control draw
     - 90, 99, 100 and 109 survive; 101 (the RS decoder's failure flag held
       in its decide state) is caught by the new phases of ``resets``

In the derivative's sign-off run with ``paths`` and the new phases of
``resets`` (``runs/derivative.rst``), the draw over all modules caught 27 of
30 (90%, bar 85%), with 16 caught by ``paths`` and 25 by ``resets``, and the
control draw 16 of 20 (80%, bar 70%). The survivors are 4, 12 and 29, each
explained above. This was the fourth attempt at the draw: the bench of D3 (24
of 30), ``mbist_fault`` (25, mutant 9), a run of six more noise-edge
codewords (25, not kept), and the rows for each list slot with the reset in
the middle of rows (27). The sign-off run of D4 (``runs/bist_answer.rst``)
caught as many, and its survivors carry the same numbers and changes, as do
those of D5 (``runs/grid_rules.rst``).

Running
-------

The sign-off command builds the bench with the design files, the SRAM models
and a model of the kit's clock gate cell, and runs the seven runs of
``design.json`` from the project's root:

.. code-block:: sh

   signoff run signoff/juneberry_ecc.toml --only design,bench

Each run leaves its log in ``build/signoff/juneberry_ecc/bench/`` with a
``.cmd`` file beside it that repeats the run. The cases are written by
``python3 model/gen_cases.py`` (``make cases``) and the row decoder's by
``python3 model/gen_row_cases.py``. Both generators are deterministic, and
running them again gives the committed files.
