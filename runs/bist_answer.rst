BIST answer through a core reset: R24, R25 and D4
=================================================

These runs took both tops to sign-off again after the BIST controller's
answer was made to stand through a core reset (test access note, BIST
handshake). The change is in ``mbist_controller``, which both tops share, so
both were laid out anew from synthesis with the floorplans, constraints and
flow scripts of R23 and D3, at six threads. The row decoder does not contain
the controller; it was rebuilt from its committed files to its recorded GDS
(sha256 ``9647f11383d3``) and its sign-off run was made again, since the
tops' ``levels`` check reads its verdict:

.. code-block:: text

   SIGNOFF PASS row_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure of that run equalled ``runs/signoff.csv``, so its rows there did
not change.

The change and its tests
------------------------

Before the change the controller cleared ``acknowledge`` and ``result`` at
once in a core reset, and ``fail_flags`` one edge later, while the TAP's
acknowledge synchronizer, which has no reset, could still show the old
acknowledge for up to two ``tck`` edges. The TAP then loaded the cleared
values and dropped its request, and MBIST_STATUS read ``00000000`` with no
answer to follow. The unit bench's new sweep of core resets across the answer
(474 resets, ``tck`` 20 and 49 ns, with and without a stuck cell) failed 48
times on that controller, at 42 to 53 cycles after the acknowledge at 20 ns
and 123 to 134 at 49 ns, two of them as ``00000400`` (a fail flag with result
0). The top bench's ``mbist`` run, with one such reset 47 cycles after
``in_ready`` rises, failed at both tops with ``00000000``.

With the change the request synchronizer has no reset, and a core reset
leaves the acknowledge, the result and the fail flags alone while the
acknowledge and the synchronized request are both high. The sweep then passed
in Verilator and in the four-state simulator (466 answers of the run, 8
resets before the acknowledge answered with result 4), and both tops' benches
passed every run. In sign-off the derivative's draw over all modules caught
27 of 30 and its control draw 16 of 20, as in 1.1.1.

D4: the derivative
------------------

D4 is D3's floorplan and flow on the changed RTL. Synthesis gave 27,796 cells
at the top (D3 27,708).

.. list-table::
   :header-rows: 1

   * - figure
     - D3
     - D4
   * - flow, final setup (ps)
     - +45.5
     - +16.1
   * - gcell edges over capacity after repair
     - 5
     - 6
   * - detailed route violations
     - 0
     - 0
   * - design area (um2, macros included)
     - 86,558
     - 86,586
   * - sign-off, setup at SS (ps)
     - +47.1
     - +16.3
   * - sign-off, hold at FF (ps)
     - +8.9
     - +5.3
   * - GDS (sha256)
     - ``7d13cf942595``
     - ``7bdf5dd29b74``

.. code-block:: text

   PASS  bench        13 of 13 items passed, 330 s
   PASS  slack        72 of 72 items passed, 645 s
   PASS  gatesim      18 of 18 items passed, 849 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  mutants      2 of 2 items passed, 2137 s
           note: survivor 4 (all): rtl/clock_gate.sv:12: ... test_enable inverted at pin SE of g_row_decoder[3].u_row_decoder.u_tree_gate.u_cell
           note: survivor 12 (all): rtl/mbist_controller.sv:104: u_mbist_controller.acknowledge stuck at 0 in 'if (codeword_in_flight) begin' ...
           note: survivor 29 (all): rtl/row_decoder.sv:1180: 'state == S_IDLE && ctl_start_d' stuck at 1 ...
   PASS  drc          3 of 3 items passed, 2973 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS juneberry_ecc_x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run was made with ``--record``, which renews the derivative's rows of
``runs/signoff.csv`` and leaves the record check out. Setup fell by 31 ps
against D3: the layout is new from synthesis, and its worst path differs. The
simulator's wall times of the nine bench runs add up to 38.9 s in this run,
and sign-off gave no note on their time. The own checks of D4 are in
``doc/checks.rst``; each passed, with the figures of D3 but for flat hold
+8.44 ps (D3 +8.34), the IR map at 1.26% and 1.35% (D3 1.43% and 1.32%), idle
power 6.4% (6.3%), and the ``mbist`` run at 22,737 cycles on the final
netlists, which now ends a run with a core reset while its answer waits.

R24: 1.0's top, and a clock slew miss
-------------------------------------

R24 is R23's floorplan and flow on the changed RTL. Synthesis gave 26,939
cells at the top (R23 26,932). Global routing left 2,020 gcell edges over
capacity after repair (R23 118), and detailed routing still ended with no
violation; setup read -74.1 ps after detailed routing and +7.8 ps after the
ECO stage's repair. Its sign-off run failed one check:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 622 s
           fail slew/func/TT: 112.51 ps (at most 60), pipe_load_data[1][1][15]$_DFF_P_/CLK; 4 of 6835 pins over
   SIGNOFF FAIL juneberry_ecc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Four registers of tile 1's load bus (``pipe_load_data[1][1]``, bits 8, 15, 27
and 57) hung on a leaf clock net whose buffer stood at x = 252.9 um with the
twelve registers of tile 0's bus beside it. The tree had put them there at
x = 264 to 267 um; repair at global routing moved them to 270 to 286 um, and
the net's wire came to 29.9 fF. Two sibling leaf buffers on the same parent
net stood at 278.8 and 284.6 um. Every other register clock pin was under
60 ps at the typical corner, the net's other twelve at 57.3 ps.

R25: the ECO stage moves the far clock pins
-------------------------------------------

The ECO stage now moves a register clock pin whose slew exceeds 80 ps at the
slow corner to the nearest leaf buffer on the same parent net, before its
repair (``flow/eco.tcl``, clock sinks far from their leaf). On R24's routed
database it moved the four pins, two onto each sibling, and routed the three
leaf nets again with the rest of the ECO; every register clock pin then read
under 40 ps at the typical corner in the flow. On D4 it moves nothing, and
the derivative's ECO database came out byte for byte as before, so D4 stands.

.. list-table::
   :header-rows: 1

   * - figure
     - R23
     - R25
   * - flow, final setup (ps)
     - +93.2
     - +7.4
   * - gcell edges over capacity after repair
     - 118
     - 2,020
   * - detailed route violations
     - 0
     - 0
   * - design area (um2, macros included)
     - 49,593
     - 49,715
   * - sign-off, setup at SS (ps)
     - +103.8
     - +21.9
   * - sign-off, hold at FF (ps)
     - +12.1
     - +11.4
   * - GDS (sha256)
     - ``df613b1b46ec``
     - ``d1d9f0db69a7``

.. code-block:: text

   PASS  slack        72 of 72 items passed, 221 s
   PASS  bench        11 of 11 items passed, 473 s
   PASS  clocks       24 of 24 items passed, 547 s
   PASS  gatesim      14 of 14 items passed, 639 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  mutants      2 of 2 items passed, 1864 s
           note: survivor 6 (all): rtl/juneberry_ecc.sv:426: pipe_bist_pattern[2] stuck at 1
           note: survivor 18 (all): rtl/row_decoder.sv:1180: 'state == S_IDLE && ctl_start_d' stuck at 1 ...
           note: survivor 19 (all): rtl/row_decoder.sv:1899: 'reset | bist_active_q' stuck at 0 ...
           note: survivor 96 (control): rtl/row_decoder.sv:571: g_row_decoder[0].u_row_decoder.pass_open stuck at 0
   PASS  drc          3 of 3 items passed, 1942 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS juneberry_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run was made with ``--record``. 1.0's mutant draws caught 27 of 30 and 19
of 20 (R23's release runs: 26 and 18). Setup fell by 82 ps against R23: the
worst path in sign-off and in flat timing (+7.35 ps) runs from the input
buffer's state register to the address of one of its SRAMs, whose views are
typical only, so the figure is an estimate. The congestion after repair at
global routing is 17 times R23's; it is listed as a weakness of R25, though
detailed routing and DRC pass. Where it lies was not examined. The
simulator's wall times of the seven bench runs add up to 28.2 s. Every own
check of R25 passed (``doc/checks.rst``): flat timing +7.35 ps and +8.53 ps,
power at idle 7.6% and quarter load 30.9% of 25.92 mW, the IR map at 1.93%
and 1.74%, clock gating 97.55%, no SLVT cell, 16 chains (longest 1,689) and
MBIST on the final netlists in 22,737 cycles.

Rebuild and CI
--------------

A fresh clone of commit a86678c, with an empty build folder, rebuilt the row
decoder and both tops to their hand-off views at six threads
(``make handoff``), and the three GDS files came out with the digests above
(``9647f11383d3``, ``7bdf5dd29b74``, ``d1d9f0db69a7``). ``.ci/run`` in a fresh
clone of commit 9ea656d, with an empty home folder and a bare path, passed all
28 steps; the commits after it change documents only.

Not run
-------

- The figures come from the work-tree runs above. The release run of 1.2
  (``release.rst``) later repeated them from a fresh clone.
- The unit bench's sweep was not run on the synthesized netlists of the TAP
  and the controller.
- The sign-off runs were made with the row ``bench_time`` still in
  ``signoff/pending``. No check used it, and it was removed after them, since
  both benches stayed under the 40 s advised.
