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
