Row decoder grid and size, reset fix and full sign-off
======================================================

These runs cleared the row decoder's two sign-off misses of R14 (size and IR
drop), fixed the one netlist miss of the four-state reset check, and ran the
full sign-off at both levels on the result.

Size (R16)
----------

R14 counted 60,411 cells, buffers and ties aside, against the row decoder's
bar of 60,000. Synthesis at high effort gave 59,603 cells at the same
estimated slack (-20 ps before layout, as at medium effort), and sign-off now
counts 59,600, of which 59,306 are logic cells and 10,053 registers. The tile's
outline was held at 151.038 x 121.230 um, so the top's floorplan and the
declared die stand. The layout closed as before: the ECO stage took the
router's -6.9 ps to +4.6 ps with 292 nets routed again.

IR drop (R16 to R18)
--------------------

R14's drop lay in rail ends that no M5 strap reached, not in the grid as a
whole. Away from them no cell was more than 1.43 mV down.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD (mV)
     - VSS (mV)
     - worst place
   * - R14
     - M5 every 5.4 um from 0.3 um, halos 1.5 um
     - 4.85
     - 4.42
     - VDD: the row above the tree memory; VSS: an SRAM clock buffer at a rail
       end beside the east SRAMs
   * - R16
     - M5 moved 1.62 um east, SRAM grid halo 0
     - 5.76
     - 2.33
     - VDD: the same row; VSS: the same kind of buffer
   * - R17
     - M5 every 4.94 um from 0.25 um, halos 1.4 um
     - 2.13
     - 2.07
     - both: the register files' pins
   * - R18
     - R17 and SRAM straps every 0.54 um
     - 1.44
     - 1.53
     - logic; the register files 1.2 mV or less

The limit is 2.1 mV (0.3% of 0.7 V). In R16 the VDD drop rose, because the
halo setting of the SRAM grid does not govern the trim: the router keeps a
strap 0.07 um clear of the macro's own placement halo, and with 1.5 um the
first via of every strap fell on the second rail above the tree memory. That
row's VDD rail was fed from 39.9 um away. A 1.4 um halo lets the straps reach
it, and the 4.94 um pitch from 0.25 um leaves every rail end within 0.44 um
of a via, beside both SRAM columns and at both core edges. The floorplan check
now holds the row decoder to this (``rail_end_reach``), and it fails on the
R14 and R16 floorplans.

With the rails fed, the two 64x64 register files set the drop. Each draws
5.6 mW (8 mA, from its Liberty view, so an estimate) through 19 M4 bars, and
the via arrays from the bars to the M5 straps and on to the M6 pins carry it.
A drop analysis of the R17 database with only the SRAM straps changed (not the
sign-off's, and reading 10% lower than it) gave the register file 1.93 mV at
1.08 um and 1.06 mV at 0.54 um, and 0.67 mV with M6 straps every 2.7 um. We
took the SRAM straps, which leave the logic's M6 tracks alone.

Reset and top (R19, R20)
------------------------

The four-state reset check found ``out_last`` unknown one sample after the
third ``clk`` edge on the final netlists. The drain gate's registered enable
captures the synchronized reset only at the third edge, so its latch holds an
unknown enable there, and the kit's flop model keeps ``out_last`` unknown until
the fourth. The RTL hides it, since an ``always_ff`` block runs on a 0-to-x
clock edge. ``out_last`` is now masked by the synchronizer's clocked output, as
``out_valid`` was (commit 8959ccf). The top was synthesized again, and its
outline is now given, because the new netlist came out 0.054 um wider from its
area. R19 is that top on the views of R18: setup +102.3 ps and hold +9.5 ps at
the route check.

The top's full run on R19 failed one item, with every other check that ended
passing, ``drc`` and ``levels`` included:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 824 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11]

Each scan output passes an AND gate with ``test_mode``, which case analysis
holds, so ``buffer_ports`` leaves the port to the gate. The other scan outputs
had buffers only because repair had put them there. Buffers on all sixteen at
placement (R20a) moved the placement enough that detailed routing stopped
converging (33, then 190 violations after 16 iterations), and the run was
stopped. The ECO stage now gives a buffer to each scan output that lacks one
in the routed database: R20 is R19 with two buffers, four nets routed again,
no router violation, and the same slack (+102.3 ps, +9.5 ps). The row
decoder's scan outputs have port buffers, and its databases came out
byte-identical through both changes, so R18 and its sign-off stand.

A fresh clone of commit f3d959d, built with ``THREADS=6`` as CI builds it,
gave final DEFs and netlists identical to R18 and R19 at both levels. The GDS
files differ only in their date records.

Sign-off of R17
---------------

``signoff run signoff/row_decoder.toml --record -j 9``, alone on the machine,
took 2,076 s:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1551 s
           fail drop/VDD: 0.305 % (at most 0.3), 2.13 mV at u_path_memory.u_macro (145.678, 76.224)
   PASS  exceptions   3 of 3 items passed, 2074 s
   PASS  constrained  26 of 26 items passed, 2075 s
   PASS  clocks       15 of 15 items passed, 2076 s
   PASS  sdc          29 of 29 items passed, 2076 s
   SIGNOFF FAIL row_decoder (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It was the first run to reach the exceptions, constrained, clocks and sdc
checks of the row decoder. Setup was +5.8 ps and hold +6.1 ps, 59,600 cells,
0 DRC violations on 42 of 208 windows, coverage 99.8% of lines and 99.8% of
branches, 96.7% of mutants and 85% of control mutants caught.

Sign-off of R18
---------------

The same command on R18 gave the row decoder's first pass, in 2,368 s:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  ir           2 of 2 items passed, 1815 s
   PASS  sdc          29 of 29 items passed, 2368 s
   SIGNOFF PASS row_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R17
     - R18
   * - setup slack, worst mode and corner (ps)
     - +5.8
     - +8.4
   * - hold slack (ps)
     - +6.1
     - +5.7
   * - IR drop, worse rail
     - 0.305% (2.13 mV, VDD)
     - 0.219% (1.53 mV, VSS)
   * - cells at synthesis
     - 59,600
     - 59,600
   * - utilization after layout
     - 74.2%
     - 74.1%
   * - DRC violations (42 of 208 windows)
     - 0
     - 0
   * - lines, branches covered
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - mutants, control mutants caught
     - 96.7%, 85%
     - 96.7%, 85%
   * - clock skew, latency (ps)
     - 32.2, 316.2
     - 30.4, 319.2

The record (``--record``) wrote the row decoder's rows of ``runs/signoff.csv``.
The figures that rest on the SRAMs' typical-only views (slack through them,
SRAM power and so the drop at the register files) are estimates.

Sign-off of R20
---------------

``signoff run signoff/juneberry_ecc.toml --record -j 9`` on R20, with R18's
run in ``build/signoff/row_decoder``, gave the top's first pass, in 2,859 s:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed, 503 s
   PASS  ir           2 of 2 items passed, 1437 s
   PASS  mutants      2 of 2 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 2859 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS juneberry_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R15 (last complete run)
     - R20
   * - setup slack, SS (ps)
     - +99.0
     - +116.7
   * - hold slack, FF (ps)
     - +9.6
     - +1.4
   * - IR drop, worse rail
     - 0.66%
     - 1.63% (11.39 mV)
   * - cells at synthesis, top alone
     - 26,962
     - 26,869
   * - cells of all levels
     - 
     - 145,469
   * - DRC violations (171 of 855 windows)
     - 0
     - 0
   * - lines, branches covered
     - 98.6%, 96.5%
     - 98.8%, 98.3%
   * - mutants, control mutants caught
     - 86.7%, 90%
     - 86.7%, 90%
   * - clock skew, latency (ps)
     - 36.0, 431.4
     - 27.9, 374.0
   * - levels
     - FAIL (no row decoder pass)
     - PASS

The worst hold path is an input port, ``in_data[46]`` to
``u_input_buffer.beat_data[46]`` at FF in every mode, at +1.4 ps against the
port's budget. The router's route check read +9.5 ps, because it takes the
port budgets from its own tree. The margin is thin, and any change at the
input buffer's ports must be checked against it. The IR drop now counts each
row decoder with the 25.45 mW of its own sign-off run, which R15 could not
(the row decoder had no passing run), so the top's figure rose from 0.66% to
1.63% against 2.1%. SRAM power, and so the drop, rests on the typical-only
SRAM views and is an estimate. The record wrote the top's rows of
``runs/signoff.csv``. The bench's seven runs took 46 s together (sign-off's
note), against the 40 s that it advises.

CI
--

``.ci/run`` in a fresh clone of commit a6114fb, with an empty ``HOME`` and only
``/usr/local/bin``, ``/usr/bin`` and ``/bin`` on the path, passed all 18 steps
in 35 minutes. An earlier dry run found that the distribution's python3
refuses pip installs, so ``.ci/run`` now installs ``python3-pytest`` from the
distribution.

Not run or not checked
----------------------

- DRC ran on the windows that sign-off draws (42 of 208 in the row decoder,
  171 of 855 at the top), not on the whole die.
- A sign-off run without ``--record``, which compares the figures with
  ``runs/signoff.csv``, was not made.
- The GDS files carry the date of their writing, so a rebuild changes their
  digest while the layout stays identical. Sign-off's ``levels`` check matches
  the row decoder's run by that digest, so a rebuilt row decoder needs its run
  again before the top's.
