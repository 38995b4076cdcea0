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
   * - ``core_reset``
     - After the configuration status, while codeword A decodes and 500 data
       beats of B have been sent, ``rst_n`` is pulled low. IDCODE is read
       through the TAP while it is low. Phase 1 then sends the rest of B (a
       packet error), a configuration and a codeword that must decode.
     -
     - DR3, DR6, reset in mid-traffic
   * - ``tap_reset``
     - During four configuration packets ``trst_n`` is pulsed for 37 ns, and
       IDCODE and BYPASS are checked at once. The source holds the codeword
       back until ``trst_n`` is low again. ``trst_n`` then stays low, with random
       ``tms``, from before the codeword's header until its status word has
       arrived, and IDCODE is read right after the release.
       The streams must match throughout.
     -
     - DR3
   * - ``config_change``
     - Codeword before any configuration, configuration X and a codeword,
       configuration Y with different frozen sets and parity counts, six
       rejected configurations (the first with ``p_2 = 18``), and a codeword
       that must decode with Y.
     -
     - DR7
   * - ``malformed``
     - Bad check, unknown type, wrong length field, short and long packets,
       each followed by a good configuration, then a codeword.
     -
     - DR6
   * - ``rs_limits``
     - Codewords with exactly ``t_s`` and ``t_s + 1`` symbol errors in every
       stage. Four short codewords (250 data beats, then ``in_last``) follow
       while both input slots are still full. Their beats must wait until
       the first codeword has finished, and each gives a packet error.
     -
     - DR7
   * - ``backpressure``
     - Both ready signals stall at random with long holds. Three codewords
       are sent, and ``out_ready`` stays low until 120,000 cycles after the
       second status word, so that the first two fill both output slots while
       the third decodes up to its last stage. Its status word must not
       arrive in that time. In the middle of the third codeword's output
       ``out_ready`` is held low for 300 cycles with a beat waiting, then
       ``rst_n`` is low for 10 cycles. Phase 1 holds only a configuration, and
       ``out_valid`` must stay low to the end of the run.
     -
     - DR4
   * - ``mbist``
     - BIST from idle through MBIST_START: ``in_ready`` must fall within 2,000
       cycles of the request and stay low for at least 2,560 cycles (ten
       March C- passes over 256 words), and MBIST_STATUS must give result 1
       with no fail flag. A second run is started and ``trst_n`` pulled low
       during it: IDCODE is read after the release, and MBIST_STATUS must then
       show no request and no result. Phase 1 sends a codeword with
       ``out_ready`` held low. Once its status word has been taken, and its
       output beats wait, a request must be refused (result 3, no fail flag).
       A third run is aborted by a 10-cycle core reset and must give result 4.
       Phase 2 (a configuration) follows at once, and the source pauses after
       8 of its beats, while a request must be refused again.
     -
     - DR5, DR3, DR13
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

The runs ``core_reset``, ``tap_reset``, ``config_change``, ``malformed``,
``backpressure`` and ``mbist`` decode with one of three configurations that
``model/gen_cases.py`` builds from the reliability order, except that aligned
blocks in the second half of the row are taken first. The symbol positions of
the four stages then fill those blocks, so from stage 2 on they become
all-frozen nodes of 2 to 64 leaves with nonzero known values, and they are
reached after the list has forked.

.. list-table::
   :header-rows: 1

   * - name
     - ``|F_1|``
     - blocks taken first (first position, leaves)
     - parity counts
     - runs
   * - ``BLOCKED``
     - 150
     - (176, 8), (208, 16), (236, 4), (250, 2), (146, 2), (116, 4),
       (194, 2), (226, 2)
     - 16, 16, 16, 16
     - core_reset, config_change (X)
   * - ``BLOCKED_WIDE``
     - 140
     - (160, 32), (224, 8), (202, 2), (218, 2), (244, 4), (138, 2), (154, 2)
     - 16, 16, 14, 14
     - tap_reset, malformed, mbist
   * - ``BLOCKED_HALF``
     - 136
     - (192, 64), (170, 2), (178, 2), (186, 2)
     - 14, 14, 12, 12
     - config_change (Y), backpressure

Each of these codewords holds ``min(p_s)/2 - 1`` contradictory rows, whose
LLRs are drawn evenly from -5 to 5 with no relation to the code, and its
other rows get noise at sigma 0.7. The eight paths of a contradictory row stay
close in metric, so a wrong LLR, penalty, pointer or rank bit changes the
decided row. That row reaches the output in stage 4 and again in the repeat
decoding, because its stage 4 symbol is always corrected. Every stage
corrects these rows and none fails.

Choices where the specification is silent
-----------------------------------------

- The core reset of the ``core_reset`` run lasts as long as the IDCODE read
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
for design and bench), with two row decoders. The table gives the simulator's
CPU time of each run, which is what the command adds up, and the decoded
codewords that dominate it.

.. list-table::
   :header-rows: 1

   * - run
     - decoded codewords
     - ``clk`` cycles
     - seconds
     - result
   * - ``workload``
     - 2
     - 296,916
     - 8.0
     - pass
   * - ``quarter``
     - 1
     - 597,619
     - 7.8
     - pass
   * - ``idle``
     - 0
     - 20,518
     - 0.2
     - pass
   * - ``core_reset``
     - 1
     - 126,655
     - 3.5
     - pass
   * - ``tap_reset``
     - 1
     - 126,717
     - 3.3
     - pass
   * - ``config_change``
     - 2
     - 250,978
     - 5.8
     - pass
   * - ``malformed``
     - 1
     - 126,083
     - 3.0
     - pass
   * - ``rs_limits``
     - 2
     - 297,518
     - 8.2
     - pass
   * - ``backpressure``
     - 3
     - 405,086
     - 10.6
     - pass
   * - ``mbist``
     - 1
     - 131,162
     - 3.7
     - pass

The runs take 54 s together. The workload gives ``stage_cycles`` 36,877, and
the quarter run measures ``decode_cycles`` 149,260 for its reference codeword.
The BIST run holds ``in_ready`` low for 2,588 cycles.

Open items:

- The runs are still above the 40 s that keeps gate simulation and mutants
  affordable. Every decoded codeword costs about three seconds, and each of
  the 14 is needed by its run.
- The ``mbist``, ``core_reset`` and ``idle`` runs passed in the four-state
  simulator with earlier cases. The other runs were not tried there, and
  none was tried with the present cases. Coverage and gate simulation were
  not run.

Each check was seen to fail. A copy of earlier ``tap_reset`` cases with one
expected output beat changed in its last bit stops with ``BENCH FAIL`` at
output beat 99. A copy of the ``backpressure`` cases whose phase 1 holds a
codeword stops when that phase is loaded after the reset. Earlier copies with one status word
changed (``malformed``) and one parity bit of a configuration flipped
(``idle``) stopped at the first differing status word. A missing case file,
a short file and a wrong count stop the run while the phase loads. Against a
behavioural stand-in with seeded faults, the bench failed on ``in_ready`` high
during the core reset, ``out_valid`` dropped without a transfer, a payload
changed while stalled, a stale beat after the reset, ``in_ready`` high during
BIST, ``tdo_en`` high while ``trst_n`` was low, a wrong abort result and a
design that never finished a decode (the watchdog). The refusals of the
``mbist`` run after the status word and during a paused configuration have
not been seen to fail, because no design that grants BIST there was run.

Mutants
-------

The sign-off command's mutant check passes at both levels with the present
cases. Each level draws 30 mutants over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1

   * - level and testbench
     - all modules
     - control logic
   * - ``juneberry_ecc``, ``tb_juneberry_ecc``
     - 26 of 30 (one more proved equivalent)
     - 16 of 20 (one more proved equivalent)
   * - ``row_decoder``, ``tb_row_decoder`` (95 rows)
     - 26 of 30
     - 14 of 20 (one more proved equivalent)

Three case changes brought the top level from 17 of 30. Each was rerun alone
against the mutants it was aimed at:

- The contradictory rows and blocked configurations of the light runs catch
  faults in a leaf adder of one path, the code bits of known values, the
  segment mask of small frozen nodes, the all-frozen tree, the parent
  pointers, the leaf registers and the sorter's rank select.
- The short codewords of ``rs_limits`` catch an input buffer that takes data
  beats into a full slot.
- The full output slots of ``backpressure`` catch full rows in stage 2, whose
  writes would land in an undrained output slot.

The four top-level survivors are a BIST pattern bit stuck at 1 on its way to
one row decoder, ``ctl_full`` sampled in every cycle, pointer rows that are
not clocked during reset and BIST, and the vector clock gate always enabled.
We found no port sequence that shows any of them, because a row decoder's BIST
compares against the same pattern bit it writes, ``ctl_full`` does not change
while a decoder is busy, every pointer row is set when its chunk is written,
and the vector registers hold their values on the extra edges. This is an
analysis, not a proof.

Running
-------

The sign-off command builds the bench with the design files, the SRAM models
and a model of the kit's clock gate cell, and runs the ten runs of
``design.json`` from the project's root:

.. code-block:: sh

   signoff run signoff/juneberry_ecc.toml --only design,bench

Each run leaves its log in ``build/signoff/juneberry_ecc/bench/`` with a
``.cmd`` file beside it that repeats the run.
