Grid rules at via pads and narrow strips: R26, R27 and D5
==========================================================

These runs took all three levels to sign-off again after two repairs of the
power grid (``doc/floorplan.rst``, Grid repairs) and a new own check of the
spacing at short edges (``doc/checks.rst``, Short-edge spacing).

What was found on R21, R25 and D4
---------------------------------

- The derivative's GDS (D4) broke V7.M7.EN.1 at (594.512, 1.300) um: a V7
  array on a 32 nm M7 strip, which a tile's halo had cut from a strap, had
  4 nm of M7 beyond its last cut. Sign-off's deck runs on a draw of 10 um
  windows (285 of D4's 1,425), and the default draw did not hold that place.
  A run of the deck's M4 to M9 rules on the whole of D4, in a scratch copy of
  the GDS with those layers alone, found that marker and no other beyond the
  rules that stock blocks break.
- The short-edge check found 1,886 M3.S.2 gaps of 19 to 23 nm in R21 and
  9,170 in D4, the four tiles included, each between the end of a grid via
  pad (90 x 34 nm) and the side of a signal wire. The deck that sign-off runs
  reports none of them (``doc/checks.rst``).

The repairs
-----------

- M3 via pads. A first try made every pad 38 nm tall, so that its ends
  became sides. The row decoder's layout then had 136 gaps of 24 nm under
  M3.S.2, between the pads' long edges and signal wire ends above and below
  them, and the try was dropped. The pads now keep their height, and a pad is
  widened by up to 7 nm where the nearest M3 track that the router may use
  would stand 18 to 24 nm from its end, so that the router keeps that track
  clear. It widens 3,974 pads in the row decoder, 10,837 in 1.0 and 19,499
  in the derivative.
- Narrow M7 strips. A first try removed every strap piece narrower than its
  layer's strap width, with its vias: 96 pieces in the derivative (three M7
  strips, one 24 nm M5 strip and 92 M6 stubs), none elsewhere. That layout's
  sign-off failed its grid check, since the pieces fed the short rows in the
  gaps between tiles 0 and 1 and between tiles 2 and 3 (1,503 VDD and 1,624
  VSS pins of end caps and fillers cut off). The pieces now stay, and each M7
  piece narrower than the strap width is lengthened to 11 nm past every V7
  array on it (three in the derivative).

The layouts
-----------

All three levels were laid out again at six threads from the committed files;
synthesis of the tops ran again, since they read the row decoder's new views.
The row decoder's new layout is R26, 1.0's R27 and the derivative's D5.

.. list-table::
   :header-rows: 1

   * - figure
     - R21
     - R26
     - R25
     - R27
     - D4
     - D5
   * - cells at synthesis (top; the row decoder's netlist was not synthesized again)
     - 59,506
     - 59,506
     - 26,939
     - 26,921
     - 27,796
     - 27,828
   * - flow, setup before the ECO stage (ps)
     - +11.35
     - -6.31
     - 
     - +93.51
     - 
     - +20.98
   * - flow, final setup (ps)
     - +11.27
     - +3.71
     - +7.35
     - +93.38
     - +16.10
     - +21.04
   * - gcell edges over capacity after repair
     - 26
     - 24
     - 2,020
     - 64
     - 6
     - 3
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - design area (um2, macros included at the tops)
     - 13,214
     - 13,028
     - 49,715
     - 49,547
     - 86,586
     - 86,511
   * - SLVT cells
     - 0
     - 7,006
     - 0
     - 0
     - 0
     - 0
   * - GDS (sha256)
     - ``9647f11383d3``
     - ``f02920b40f0c``
     - ``d1d9f0db69a7``
     - ``4c3aa1b294c0``
     - ``7bdf5dd29b74``
     - ``8aceb7d152b5``

The row decoder lost setup at routing: the tracks that the widened pads keep
clear run beside every M5 strap, and R26 read -6.31 ps over 78 endpoints
before the ECO stage, whose repair resized 7,489 cells, 3,884 of them to a
faster threshold, and left 7,006 SLVT cells (7.84% of the derivative's
standard cells with four tiles; the limit is 32%).

Sign-off
--------

Each level's run was made in the work tree with ``--record``, which renews
its rows of ``runs/signoff.csv`` and leaves the record check out. The inputs
were those of commit 563467b. The own checks of both tops ran beside the
sign-off runs, on cores of their own.

.. code-block:: text

   SIGNOFF PASS row_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS juneberry_ecc_x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS juneberry_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R21
     - R26
     - R25
     - R27
     - D4
     - D5
   * - setup at SS (ps)
     - +18.4
     - +7.9
     - +21.9
     - +103.1
     - +16.3
     - +37.9
   * - hold at FF (ps)
     - +9.2
     - +9.3
     - +11.4
     - +7.6
     - +5.3
     - +5.9
   * - IR drop at full load, VDD and VSS (%)
     - 0.230
     - 0.220, 0.204
     - 1.63, 1.44
     - 1.63, 1.45
     - 1.67, 1.74
     - 1.68, 1.75
   * - power (mW)
     - 25.51
     - 25.55
     - 54.68
     - 54.77
     - 106.37
     - 106.53
   * - mutants caught, all and control
     - 29, 17
     - 29, 17
     - 27, 19
     - 27, 19
     - 27, 16
     - 27, 16
   * - DRC windows checked
     - 
     - 42 of 208
     - 
     - 171 of 855
     - 285 of 1,425
     - 285 of 1,425

The survivors of every level's draws carry the same numbers and changes as
before (``doc/verification.rst``). The simulator's wall times of the bench
runs added up to 47.7 s for the derivative's nine, over the 40 s that
sign-off advises, and 34.3 s for 1.0's seven, while the own checks ran on the
other cores; the release run of 1.2, alone on the machine, took 35.8 s and
23.7 s. 1.0's setup rose from +21.9 to +103.1 ps: synthesis and layout are
new, and its worst path in sign-off now runs from the input port
``sts_ready`` to the status count, where R25's ran from the input buffer's
state register to an SRAM address. Its worst hold, +7.6 ps at FF, is a scan shift path into the
BIST collar of input buffer SRAM 7, as in its flat timing (+8.07 ps).

Own checks
----------

Every own check of both tops passed (``doc/checks.rst``). For the derivative:
floorplan, short edges on every level, reset, SRAM idle, clock gating 97.53%,
SLVT 7.84%, 28 scan chains (longest 1,691) with shift, flat timing +3.71 ps
setup and +9.30 ps hold, power at idle 6.8% and quarter load 30.2% of
49.95 mW, the IR map at 1.54% and 1.25% (centre 6.79 and 5.29 mV), MBIST in
22,737 cycles on the final netlists and the planted fault in tile 3 seen as
flag 19 alone. For 1.0: floorplan, short edges, reset, SRAM idle, clock
gating 97.55%, SLVT 7.06% (all in the tiles), 16 scan chains (longest 1,689)
with shift, flat timing +3.71 ps and +8.07 ps, power at idle 8.0% and quarter
load 31.5% of 26.02 mW, the IR map at 1.97% and 1.61% (centre 9.55 and
7.62 mV), MBIST in 22,737 cycles on the final netlists.

In the own-check run of the derivative the floorplan check of the top failed
to start: two makes at once rewrote the row decoder's view stamp
(``build/row_decoder/views/inputs.sha``), which ``make own-checks -j 2``
allows, since both floorplan checks ask for the row decoder's views. Run
alone afterwards it passed. The release build runs the floorplan checks
outside the parallel own checks and is not exposed to it.

Whole-die runs of the deck's upper rules
----------------------------------------

Sign-off's deck runs on windows. To see the whole die, the deck's M4 to V9
rules were run once on D4 and once on D5, in a scratch copy of each GDS that
holds only M4 and the layers above, flattened (33 minutes each on one core).
Neither copy nor the trimmed deck is kept. Marker counts:

.. list-table::
   :header-rows: 1

   * - rule
     - D4
     - D5
   * - V7.M7.EN.1
     - 1, at (594.496, 1.284) to (594.528, 1.316) um
     - 0
   * - M4.S.3, M4.S.4 (tip to tip on adjacent tracks)
     - 425, 281
     - 502, 344
   * - M4.S.5, M5.S.5 (parallel run length)
     - 43,780, 11,480
     - 44,908, 11,426
   * - V4.M5.AUX.2 to V7.M8.AUX.2 (via arrays under wide straps)
     - 1,151,246
     - 1,151,822

The rules after V7.M7.EN.1 are among those that sign-off counts as stock
markers and does not judge: the LEF gives the router no tip-to-tip or
parallel-run rule on M4 and M5, and the grid's via arrays under wide straps
break the AUX rules on every block. They are not repaired. The deck's M1 to
M3 and device rules did not run on the whole die.

Sign-off's DRC with the draw of seed 9
--------------------------------------

``signoff run signoff/juneberry_ecc_x4.toml --only drc --seed 9`` draws a
set of windows that holds the place where D4 broke V7.M7.EN.1. On D5 it
passed (5,766 s at five jobs, beside other runs):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5766 s
           note: the deck ran on 285 of the die's 1425 windows; --seed draws others
           note: 231707 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL juneberry_ecc_x4 (not signed off): 1 passed; not run: ...

Its marker list holds stock markers in the window from (590, 0) to
(600, 10) um, so that window was checked, and no V7.M7.EN.1.

CI
--

``.ci/run`` in a fresh clone of commit 729c427, with an empty home folder and
the system's default path, passed all 29 steps (the 28 of before and
``short-edges-cases``) in 30 minutes.

Not run
-------

- No release run was made of these layouts; release 1.2 holds R21, D4 and
  R25.
- The unit bench's sweep of core resets across the BIST answer was not run
  on the synthesized netlists of the TAP and the controller.
