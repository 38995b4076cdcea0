Derivative with four row decoders
=================================

These runs took ``juneberry_ecc_x4`` from its first floorplan to sign-off. The
derivative is the top level elaborated with four decoders, laid out against the
row decoder of R21 as signed off, whose GDS (sha256 ``9647f11383d3``) came out
of the rebuild unchanged. All runs used six threads.

D1: tiles under a 10 um channel
-------------------------------

The first floorplan kept 1.0's arrangement: the four tiles hung from a 10 um
bus channel along the north edge, with the 55 um that the 4:1 outline leaves
south of them empty. Each tile's stage of the bus pipelines was held in one box
the width of the tile.

.. code-block:: text

   Startpoint: g_row_decoder[2].u_row_decoder
   Endpoint: pipe_res_data[1][1][11]$_DFF_P_
      2   29.7  191.1  111.4  704.3 ^ load_slew2778/Y (BUFx2_ASAP7_75t_L)
                               -150.1   slack (VIOLATED)

The result registers of a tile spread over the whole 151 um box, so
``res_valid`` reached its 66 AND-OR gates through a chain of slew buffers. With
a box over each bus's own pins (inbound: load and BIST broadcast; outbound:
result and fail flags) placement came out at +37 ps, and without any box at
+91.5 ps, but then the stage registers of the outer tiles stood over the inner
tiles, which is the case that review finding DR31 rules out. Global routing of
the boxed layout left 1,207 gcell edges over capacity after repair, all of
them horizontal and all in the channel at the box edges.

D2: tiles on the south edge
---------------------------

The tiles moved to the south edge, so that the channel takes the 62 um that
the outline has beyond them, and the output buffer moved to the north edge
under its pins. The boxes stay 12 um deep over the tile pins.

.. list-table::
   :header-rows: 1

   * - figure
     - D1
     - D2
   * - placement, worst setup (ps, estimate)
     - +37
     - +116.6
   * - gcell edges over capacity after repair
     - 1,207
     - 6
   * - detailed route violations
     - not routed
     - 0

The first sign-off timing run of D2 passed setup (+22.7 ps at SS) and hold
(+6.2 ps at FF) but failed the port check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 363 s
        fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[3], scan_in[4], scan_in[5], scan_in[6]

The functional constraints hold ``scan_in`` at 0, so the port buffering passes
over it, and where no repair happened to add a buffer the port meets the scan
port gate or a tile pin. The ECO now buffers such a scan input. The first
buffers (BUFx2) left 404 ps of slew at ``scan_in_gate_3/A`` against 320 ps,
and with BUFx6f and a design repair behind them the electrical check passed
(19 of 19).

D3: the early reload, and the layout of record
----------------------------------------------

The stage budget (specification, schedule and throughput) showed that the
first layout's RTL took 14,623 cycles a stage, 0.5% under the goal. With four
decoders the sequencer now reloads a decoder two cycles after taking its
result and builds the next row's known values ahead, which took the stage to
14,478 cycles and added 16 flops to the top (7,122 scan flops, still 15 behind
each tile chain). Two faults were found on the way to sign-off:

- Sign-off's first full run of the derivative caught none of its mutants
  (``0 of 30 caught``, ``0 of 20 caught``). Its harness sets the RTL top aside
  by finding the top module's header, and the header carried the name in a
  macro, so the bench ran the unmutated RTL. The headers now name both tops in
  plain text, selected by ``JUNEBERRY_X4``. 1.0's mutants ran again and
  passed (2 of 2).
- The derivative's workload and quarter runs stalled in the four-state
  simulator (``no transfer for 200000 cycles``), where the two-state bench
  passed. The store's head row and its match register had no reset, so the
  first build of a codeword saw an unknown match and ``store_advance`` stayed
  unknown through its own loop. Both now reset with ``EARLY_RELOAD``, and both
  runs pass in four states with the same 14,478 cycles.

Neither change moved a synthesized netlist of 1.0, and 1.0's two levels came
out of their rebuild with their recorded GDS digests (``9647f11383d3`` and
``df613b1b46ec``).

.. list-table::
   :header-rows: 1

   * - figure
     - D2
     - D3
   * - top's scan flops
     - 7,106
     - 7,122
   * - ``stage_cycles`` (workload run)
     - 14,623
     - 14,478
   * - flow, final setup (ps)
     - +10.2
     - +45.5
   * - flow, final hold (ps)
     - +8.3
     - +8.3
   * - sign-off, setup at SS (ps)
     - +22.7
     - +47.1
   * - sign-off, hold at FF (ps)
     - +6.2
     - +8.9
   * - gcell edges over capacity after repair
     - 6
     - 5
   * - detailed route violations
     - 0
     - 0
   * - design area (um2, macros included)
     - 86,558
     - 86,558

Sign-off of D3
--------------

``signoff run signoff/juneberry_ecc_x4.toml --record`` on D3, against the row
decoder's run on the same machine (``SIGNOFF PASS row_decoder: 28 passed``,
lock and record included, with the R21 GDS):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 1135 s
   PASS  electrical   19 of 19 items passed, 1075 s
   PASS  power        4 of 4 items passed, 1722 s
   PASS  gatesim      14 of 14 items passed, 2096 s
   PASS  ir           2 of 2 items passed, 2314 s
   FAIL  mutants      1 of 2 items passed, 4338 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 6183 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail row_decoder: build/signoff/row_decoder/report.json says PASS, but changed since: rtl/juneberry_pkg.sv
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL juneberry_ecc_x4 (not signed off): 27 passed; failed: mutants, levels

``levels`` failed because the row decoder's run was made before the package
gained ``EARLY_RELOAD`` and the plain-text top selection. The row decoder's
synthesized netlist and GDS are the same before and after, but its sign-off
must be run again on the current package before the derivative's levels check
can pass.

The mutants' ``all`` draw caught 24 of 30 (80%) against 85%. This run is the
first in which the derivative's mutants were seen at all, and the item stands
in ``signoff/pending`` with its survivors: a test-enable pin of a tile's clock
gate (power only), one bus stage's BIST pattern bit (writes and compares follow
it alike), the refused answer to a BIST request while a codeword is in flight,
and three conditions inside the outer tiles, which see a quarter of each
stage's rows where 1.0's tiles see half. The testbench is the same as 1.0's,
whose draw passes (2 of 2).

Own checks of D3 (``doc/checks.rst``, checks of the derivative): all pass,
with the floorplan, reset, SRAM idle (22 SRAMs), clock gating 97.53%, Vt mix
0.00%, scan chains (28, longest 1,691) and shift, flat timing (+11.27 ps setup,
+8.34 ps hold), power at idle 6.3% and quarter load 29.7% of 49.75 mW, the IR
map at 1.25 x full load (VDD 1.43%, VSS 1.32%, centre 6.34 and 5.45 mV), MBIST
on the final netlists (15,868 cycles) and the planted fault seen in tile 3.

D3 with the list-path bench
---------------------------

The layout stays D3, and only the testbench changed: the run ``paths`` (rows
that put the decided path in each list slot at a partial-sum build, carried
to every decoder) and two more phases of ``resets`` (a core reset in the
middle of stage 1 rows, then a reference codeword). ``doc/verification.rst``
and ``doc/model.rst`` give both. A work-tree sign-off run with ``--record`` on
12 threads was stopped after 1,900 s, once the mutant check had reported,
because its only failure could not be cleared in that run:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 784 s
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      18 of 18 items passed, 903 s
   PASS  lvs          7 of 7 items passed, 1885 s
   FAIL  mutants      2 of 3 items passed, 1888 s
           fail pending/all: nothing fails under the pending row juneberry_ecc_x4:mutants:all: remove the row
   PASS  ir           2 of 2 items passed, 1900 s

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - D3 (full run)
     - release run of 1.1
     - this bench
   * - all modules
     - 26 of 30
     - 24
     - 25
     - 27 (survivors 4, 12, 29)
   * - control logic
     - 14 of 20
     - 15
     - 15
     - 16 (survivors 90, 99, 100, 109)

The two new catches are mutant 16 (``test=paths,seed=12``) and mutant 25
(``test=resets,seed=4``), and 101 of the control draw is now caught by
``resets`` too. The pending row of the draw was then removed. The 26 checks
that reported before the stop passed (lock, size, structure, design,
placement, equivalence, grid, crossings, coverage, parasitics, electrical,
slack, corners, bench, RTL, gatesim, macros, exceptions, constrained, clocks,
SDC, power, routing, LVS and IR drop, with frozen, rebuilt and antenna not
applicable). DRC, levels, goals, faults and record were not reached, so
``runs/signoff.csv`` was not renewed in this run. The layout and the bench's
figures are those of the record, and the release run of 1.1.1
(``release.rst``) ran every check.

Not run or not checked
----------------------

- The figures here come from work-tree runs. The release run of 1.1, made
  later from a fresh clone of commit 0a9bb63 (``release.rst``), rebuilt D3 to
  the same GDS and gave the same figures, with the mutant draw at 25 of 30
  after the testbench's ``mbist_fault`` run was added (``doc/verification.rst``).
- DRC ran on the windows that sign-off draws, not on the whole die.
- The flat hold from ``scan_in[6]`` into tile 0 in shift at FF read +4.56 ps
  on D2, against +69.98 ps for the top alone. D3 was not read there apart
  from the check's worst figures.
- SRAM timing and power rest on typical-only views and the specification's
  figures, and are estimates.
