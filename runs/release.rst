Release 1.2
===========

The release run of 1.2 was made once, from a fresh clone of commit 0134a6d
(tag ``v1.2``) beside the folder that holds the specification's locked
limits, with an empty build folder, by ``make release THREADS=6``. It started
at 02:56 and ended at 04:50 (1 h 54 min):

.. code-block:: text

   passed row_decoder hand-off (226 s, build/release/row_decoder_handoff.log)
   passed row_decoder floorplan check (1 s, build/release/row_decoder_floorplan_check.log)
   passed cell models of the own checks (1 s, build/release/check_cells.log)
   passed juneberry_ecc_x4 hand-off (86 s, build/release/juneberry_ecc_x4_handoff.log)
   passed juneberry_ecc_x4 floorplan check (2 s, build/release/juneberry_ecc_x4_floorplan_check.log)
   passed juneberry_ecc hand-off (484 s, build/release/juneberry_ecc_handoff.log)
   passed juneberry_ecc floorplan check (2 s, build/release/juneberry_ecc_floorplan_check.log)
   passed row_decoder release run (1452 s, build/release/row_decoder_signoff.log)
   passed juneberry_ecc_x4 own checks (1723 s, build/release/juneberry_ecc_x4_own_checks.log)
   passed juneberry_ecc own checks (1664 s, build/release/juneberry_ecc_own_checks.log)
   passed juneberry_ecc_x4 release run (2713 s, build/release/juneberry_ecc_x4_signoff.log)
   passed juneberry_ecc release run (1943 s, build/release/juneberry_ecc_signoff.log)

The three GDS files came out with the digests of R21, D4 and R25 (sha256
``9647f11383d3``, ``7bdf5dd29b74`` and ``d1d9f0db69a7``), the layouts of
``bist_answer.rst``, which changed the BIST answer across a core reset and
laid out both tops anew. The record check against ``runs/signoff.csv`` and
the lock check were applicable and passed at each level.

.. code-block:: text

   SIGNOFF PASS row_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS juneberry_ecc_x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS juneberry_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup and hold in sign-off were +18.4 and +9.2 ps (row decoder), +16.3 and
+5.3 ps (derivative) and +21.9 and +11.4 ps (1.0). The mutant draws caught
29 of 30 and 17 of 20 (row decoder), 27 of 30 and 16 of 20 (derivative) and
27 of 30 and 19 of 20 (1.0), with the survivors that ``doc/verification.rst``
examines. The benches took 35.8 s (derivative, nine runs) and 23.7 s (1.0,
seven runs).

Every own check of both tops passed with the figures of ``bist_answer.rst``:
for the derivative clock gating 97.53%, SLVT 0.00%, 28 scan chains (longest
1,691 cycles), flat timing +11.27 ps setup and +8.44 ps hold, power at idle
6.4% and at quarter load 29.7% of 49.75 mW, the IR map at 1.26% and 1.35%,
MBIST in 22,737 cycles and the planted fault in tile 3 seen as flag 19 alone;
for 1.0 clock gating 97.55%, 16 chains (longest 1,689), flat timing +7.35 ps
and +8.53 ps, power 7.6% and 30.9% of 25.92 mW, the IR map at 1.93% and 1.74%,
MBIST in 22,737 cycles.

``.ci/run`` then passed all 28 steps in a fresh clone of commit 737c227
(documents changed since 0134a6d), with an empty home folder and the
system's default path, in 28 minutes.

Not run or not checked
----------------------

- ``make release`` from an earlier tag was not run again.
- DRC ran on the windows that sign-off draws, not on the whole die, with the
  SRAMs as black boxes.
- The unit testbench's sweep of core resets across the BIST answer was not
  run on synthesized netlists of the TAP and the controller.
- Figures that rest on the SRAMs' typical-only views (power, IR drop, paths
  through the SRAMs) are estimates.

Release 1.1.1
=============

The release run of 1.1.1 was made once, from a fresh clone of commit 25eebe0
(tag ``v1.1.1``) beside the folder that holds the specification's locked
limits, with an empty build folder, by ``make release THREADS=6``. It started
at 07:20 and ended at 10:27 (3 h 7 min):

.. code-block:: text

   passed row_decoder hand-off (570 s, build/release/row_decoder_handoff.log)
   passed row_decoder floorplan check (3 s, build/release/row_decoder_floorplan_check.log)
   passed cell models of the own checks (3 s, build/release/check_cells.log)
   passed juneberry_ecc_x4 hand-off (226 s, build/release/juneberry_ecc_x4_handoff.log)
   passed juneberry_ecc_x4 floorplan check (4 s, build/release/juneberry_ecc_x4_floorplan_check.log)
   passed juneberry_ecc hand-off (248 s, build/release/juneberry_ecc_handoff.log)
   passed juneberry_ecc floorplan check (4 s, build/release/juneberry_ecc_floorplan_check.log)
   passed row_decoder release run (3015 s, build/release/row_decoder_signoff.log)
   passed juneberry_ecc_x4 own checks (4115 s, build/release/juneberry_ecc_x4_own_checks.log)
   passed juneberry_ecc_x4 release run (4543 s, build/release/juneberry_ecc_x4_signoff.log)
   passed juneberry_ecc own checks (4434 s, build/release/juneberry_ecc_own_checks.log)
   passed juneberry_ecc release run (2863 s, build/release/juneberry_ecc_signoff.log)

The three GDS files came out with their recorded digests (sha256
``9647f11383d3``, ``df613b1b46ec`` and ``7d13cf942595``), so no layout changed.
Only the testbench changed (the run ``paths`` in the derivative's bench, and
two more phases of ``resets`` in both benches). The derivative is signed off
for the first time, and 1.0's top is signed off again because its bench's
``resets`` run changed. Every figure of the three runs lies within 2% of
``runs/signoff.csv`` (``record``), and the lock check was applicable and
passed at each level.

.. code-block:: text

   SIGNOFF PASS row_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  bench        13 of 13 items passed, 596 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2937 s
           note: survivor 4 (all): rtl/clock_gate.sv:12: ... test_enable inverted at pin SE of g_row_decoder[3].u_row_decoder.u_tree_gate.u_cell
           note: survivor 12 (all): rtl/mbist_controller.sv:93: u_mbist_controller.acknowledge stuck at 0 ...
           note: survivor 29 (all): rtl/row_decoder.sv:1180: 'state == S_IDLE && ctl_start_d' stuck at 1 ...
   PASS  drc          3 of 3 items passed, 4522 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS juneberry_ecc_x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PASS juneberry_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The derivative's draw over all modules caught 27 of 30 and its control draw
16 of 20 (1.1: 25 and 15). Its goals are the throughput (``bench_stage_cycles``
14,478 against at most 14,700) and the frozen outline (die area 140,041 um2
against at most 140,050). Setup +47.1 ps at SS and hold +8.9 ps at FF are
those of 1.1.

Every own check of both tops passed with 1.1's figures: for the derivative
clock gating 97.53%, SLVT 0.00%, 28 scan chains (longest 1,691 cycles), flat
timing +11.27 ps setup and +8.34 ps hold, power at idle 6.3% and at quarter
load 29.7% of 49.75 mW, the IR map at 1.43% and 1.32%, MBIST in 15,868 cycles
and the planted fault in tile 3 seen as flag 19 alone; for 1.0 clock gating
97.55%, 16 chains (longest 1,689), flat timing +11.27 ps and +8.53 ps, power
7.6% and 30.9% of 25.92 mW, the IR map at 1.61% and 1.51%.

Not run or not checked
----------------------

- The work-tree sign-off run of the derivative with ``--record`` was stopped
  after its mutant check (``derivative.rst``), so ``runs/signoff.csv`` was not
  renewed. Its figures were compared in each release run here and lie within
  2%.
- ``make release`` from ``v1.0`` or ``v1.1`` was not run again.
- DRC ran on the windows that sign-off draws, not on the whole die, with the
  SRAMs as black boxes.
- The benches take 58 s (derivative) and 45 s (1.0) against the 40 s that
  sign-off advises (``bench_time`` in ``signoff/pending``).
- Figures that rest on the SRAMs' typical-only views (power, IR drop) are
  estimates.

Release 1.1
===========

The release run of 1.1 was made once, from a fresh clone of commit 0a9bb63
(tag ``v1.1``) beside the folder that holds the specification's locked limits,
with an empty build folder:

.. code-block:: sh

   make release THREADS=6

``flow/release.sh`` built the row decoder to GDS and its hand-off views, then
both tops side by side against the row decoder's views, and then ran the
sign-off command's release runs one after the other (row decoder, derivative,
1.0's top) beside the own checks of both tops. It started at 01:00 and ended
at 04:02 (3 h 2 min). Each step's result and time is in ``build/release/steps``:

.. code-block:: text

   passed row_decoder hand-off (619 s, build/release/row_decoder_handoff.log)
   passed row_decoder floorplan check (4 s, build/release/row_decoder_floorplan_check.log)
   passed cell models of the own checks (2 s, build/release/check_cells.log)
   passed juneberry_ecc_x4 hand-off (204 s, build/release/juneberry_ecc_x4_handoff.log)
   passed juneberry_ecc_x4 floorplan check (4 s, build/release/juneberry_ecc_x4_floorplan_check.log)
   passed juneberry_ecc hand-off (217 s, build/release/juneberry_ecc_handoff.log)
   passed juneberry_ecc floorplan check (3 s, build/release/juneberry_ecc_floorplan_check.log)
   passed row_decoder release run (2469 s, build/release/row_decoder_signoff.log)
   passed juneberry_ecc_x4 own checks (3749 s, build/release/juneberry_ecc_x4_own_checks.log)
   FAILED juneberry_ecc_x4 release run (4234 s, build/release/juneberry_ecc_x4_signoff.log)
   passed juneberry_ecc own checks (3893 s, build/release/juneberry_ecc_own_checks.log)
   passed juneberry_ecc release run (3184 s, build/release/juneberry_ecc_signoff.log)

The rebuilt layouts are the layouts of record. Both 1.0 levels came out with
their recorded GDS digests (sha256 ``9647f11383d3`` for the row decoder and
``df613b1b46ec`` for the top), so 1.0's levels are released unchanged and
were not signed off anew for a change; their release runs here are the
releases' own. The derivative's GDS is that of D3 (``7d13cf942595``), and every
figure of the three runs lies within 2% of ``runs/signoff.csv`` (``record``).
The lock check was applicable in this run and passed at each level.

Row decoder
-----------

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 1529 s
   PASS  mutants      2 of 2 items passed, 1702 s
   PASS  sdc          29 of 29 items passed, 2433 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS row_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Derivative juneberry_ecc_x4
---------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        12 of 12 items passed, 794 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        72 of 72 items passed, 843 s
   PASS  gatesim      16 of 16 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1679 s
   FAIL  mutants      1 of 2 items passed, 2628 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  drc          3 of 3 items passed, 4214 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL juneberry_ecc_x4 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Setup slack +47.1 ps at SS and hold slack +8.9 ps at FF, IR drop 1.74% at
full load, the bench's stage 14,478 cycles (goal at most 14,700), coverage
98.8% of lines and 98.4% of branches, and 75% of the control draw. The one
failed item is the draw of mutants over all modules, 25 of 30 against 26:
``mbist_fault`` caught mutant 9, and the five survivors are those that
``doc/verification.rst`` examines (4, 12, 16, 25, 29). It stays in
``signoff/pending``, and the derivative is not signed off.

1.0 top juneberry_ecc
---------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 402 s
   PASS  bench        11 of 11 items passed, 812 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      14 of 14 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 2854 s
   PASS  drc          3 of 3 items passed, 3165 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS juneberry_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Derivative (62 minutes beside the release runs):

.. code-block:: text

   FLOORPLAN CHECK PASSED (row_decoder, place)
   FLOORPLAN CHECK PASSED (juneberry_ecc_x4, place)
   vt_mix PASS: 0.00% SLVT of 358514 standard cells, 4 row decoders counted (at most 32%)
   clock_gating PASS: 97.53% of 47416 flops behind a clock gate (at least 95%)
   scan_chains PASS: 28 chains within 5% of the mean
   mbist_fault PASS: MBIST_STATUS 20080000, result FAIL with flag 19 alone, for the stuck bit in g_row_decoder[3].u_row_decoder.u_tree_memory.u_macro
   reset_x PASS: rst_n: 0 unknown values on 405 sampled edges
   reset_x PASS: trst_n: 0 unknown values on 53 sampled edges
   mbist_netlist PASS: +test=mbist +seed=10 +period_ns=0.952 on build/row_decoder/final/row_decoder.v and build/juneberry_ecc_x4/final/juneberry_ecc_x4.v, 15868 cycles
   reset_x PASS: rst_n: 0 unknown values on 405 sampled edges
   sram_idle PASS: 0 clock edges and 0 enabled samples on 22 SRAMs over 5000 idle cycles
   reset_x PASS: trst_n: 0 unknown values on 53 sampled edges
   sram_idle PASS: 0 clock edges and 0 enabled samples on 22 SRAMs over 5000 idle cycles
   scan_shift PASS: 256 bits through each of 28 chains, longest 1691 cycles
   flat_timing PASS: worst setup +11.27 ps (setup/func/slow), worst hold +8.34 ps (hold/func/fast) in 6 runs
   power PASS: standard cells at idle 6.3% and at quarter load 29.7% of full load (49.75 mW), limits 15% and 40%
   ir_map PASS: VDD 9.00 mV (1.43%), VSS 8.32 mV (1.32%) of 0.63 V, top plus row decoder at 1.25 x full load, against 3%; centre of the die VDD 6.34 mV, VSS 5.45 mV

1.0's top (65 minutes):

.. code-block:: text

   FLOORPLAN CHECK PASSED (row_decoder, place)
   FLOORPLAN CHECK PASSED (juneberry_ecc, place)
   vt_mix PASS: 0.00% SLVT of 199695 standard cells, 2 row decoders counted (at most 32%)
   clock_gating PASS: 97.55% of 26941 flops behind a clock gate (at least 95%)
   scan_chains PASS: 16 chains within 5% of the mean
   reset_x PASS: rst_n: 0 unknown values on 405 sampled edges
   reset_x PASS: trst_n: 0 unknown values on 53 sampled edges
   reset_x PASS: rst_n: 0 unknown values on 405 sampled edges
   reset_x PASS: trst_n: 0 unknown values on 53 sampled edges
   sram_idle PASS: 0 clock edges and 0 enabled samples on 16 SRAMs over 5000 idle cycles
   sram_idle PASS: 0 clock edges and 0 enabled samples on 16 SRAMs over 5000 idle cycles
   mbist_netlist PASS: +test=mbist +seed=10 +period_ns=0.952 on build/row_decoder/final/row_decoder.v and build/juneberry_ecc/final/juneberry_ecc.v, 15868 cycles
   scan_shift PASS: 256 bits through each of 16 chains, longest 1689 cycles
   flat_timing PASS: worst setup +11.27 ps (setup/func/slow), worst hold +8.53 ps (hold/func/fast) in 6 runs
   power PASS: standard cells at idle 7.6% and at quarter load 30.9% of full load (25.92 mW), limits 15% and 40%
   ir_map PASS: VDD 10.14 mV (1.61%), VSS 9.50 mV (1.51%) of 0.63 V, top plus row decoder at 1.25 x full load, against 3%; centre of the die VDD 7.55 mV, VSS 6.66 mV

Not run or not checked
----------------------

- ``git checkout v1.0 && make release`` was not run again here; commit
  f3d44fa and its release target are unchanged since its release run below.
- A first attempt of this release run, from a fresh clone of commit 218a84c,
  ran the two tops' sign-off runs side by side. The kernel killed the
  derivative's run for want of memory after 18 minutes (two runs at once need
  more than the machine's 47 GB), and with ``make -j`` the IR map ran before
  the power check that it reads. That attempt was stopped; commit 0a9bb63
  runs the release runs one after the other and orders the two checks, and
  the run above started again from a new clone and an empty build folder.
- DRC ran on the windows that sign-off draws (42 of 208 in the row decoder,
  285 of 1,425 in the derivative, 171 of 855 at 1.0's top), not on the whole
  die; the SRAMs are black boxes there, taken as their LEF pins.
- The derivative's testbench runs took 48 s together and 1.0's 43 s,
  above the 40 s that sign-off advises (``bench_time`` in ``signoff/pending``).
- Figures that rest on the SRAMs' typical-only views (power, IR drop with the
  SRAM powers of the specification) are estimates.

Release 1.0
===========

The release run was made once, from a fresh clone of commit f3d44fa (tag
``v1.0``) with an empty build folder:

.. code-block:: sh

   make release THREADS=6 SIGNOFF_JOBS=12

It built the row decoder to GDS, ran ``signoff run --release`` on it, built
the top to GDS against the row decoder's views, ran the release run on the
top, and then the project's own checks. The release run compares every
recorded figure with ``runs/signoff.csv``, which R21 and R23 had written.

The rebuilt layouts are the layouts of record. The GDS files of both levels
came out byte for byte equal to those of R21 and R23 (sha256 ``9647f11383d3``
for the row decoder and ``df613b1b46ec`` for the top), and so did the row
decoder's DEF, so the top's ``levels`` check matched the row decoder's run by
its digest.

Row decoder
-----------

.. code-block:: text

   PASS  slack        54 of 54 items passed, 892 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  ir           2 of 2 items passed, 2124 s
   PASS  sdc          29 of 29 items passed, 2592 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS row_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Top
---

.. code-block:: text

   PASS  slack        72 of 72 items passed, 403 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 2536 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS juneberry_ecc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure equalled its record. The bench's seven runs took 50 s (sign-off's
note), against the 40 s that it advises.

Own checks
----------

.. code-block:: text

   FLOORPLAN CHECK PASSED (row_decoder, place)
   FLOORPLAN CHECK PASSED (juneberry_ecc, place)
   reset_x PASS: rst_n: 0 unknown values on 405 sampled edges
   reset_x PASS: trst_n: 0 unknown values on 53 sampled edges
   sram_idle PASS: 0 clock edges and 0 enabled samples on 16 SRAMs over 5000 idle cycles
   clock_gating PASS: 97.55% of 26941 flops behind a clock gate (at least 95%)
   vt_mix PASS: 0.00% SLVT of 199695 standard cells, 2 row decoders counted (at most 32%)
   scan_chains PASS: 16 chains within 5% of the mean
   scan_shift PASS: 256 bits through each of 16 chains, longest 1689 cycles
   flat_timing PASS: worst setup +11.27 ps (setup/func/slow), worst hold +8.53 ps (hold/func/fast) in 6 runs
   power PASS: standard cells at idle 7.6% and at quarter load 30.9% of full load (25.92 mW), limits 15% and 40%
   ir_map PASS: VDD 10.14 mV (1.61%), VSS 9.50 mV (1.51%) of 0.63 V, top plus row decoder at 1.25 x full load, against 3%
   mbist_netlist PASS: +test=mbist +seed=10 +period_ns=0.952 on build/row_decoder/final/row_decoder.v and build/juneberry_ecc/final/juneberry_ecc.v, 15868 cycles

The whole run took 2 h 54 min, from 04:37 to 07:31, of which about 70
minutes went to the own checks (the power check's quarter run alone took about
an hour in the simulator).

Not run or not checked
----------------------

- The lock check was not applicable in the release run, because the clone
  stood outside the folder that holds the specification's locked limits.
  The limits in ``signoff/`` are the ones that the record runs of R21 and R23
  compared with the lock, and they are unchanged since.
- DRC ran on the windows that sign-off draws (42 of 208 in the row decoder,
  171 of 855 at the top), not on the whole die.
- The testbench's run time stays above the 40 s that sign-off advises, as
  listed in ``signoff/pending``.
