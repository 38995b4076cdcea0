First clock trees and routing of both levels
============================================

Both levels were taken from their placed databases through clock tree
synthesis, global routing, detailed routing, fill and extraction to a final
DEF, netlist, SPEF and GDS (``make cts``, ``global-route``, ``route`` and
``final`` for each level). Timing below is the router's own, at the slow
corner with 5% derates and 30 ps setup uncertainty, and with both corners
loaded for hold. The final figures come from the router's extraction with the
kit's rules. Each stage writes its database, DEF and reports under
``build/<level>/<stage>/``.

Flow
----

The stages run in this order at both levels:

- Clock tree. Every SRAM clock pin is taken off its gated net before the tree
  is built and then hung on the nearest leaf net of the register tree below
  the same gate, because each SRAM shares that net with the flops of its BIST
  collar. Clock wires are estimated on M5. After the tree the SDC is read
  again with ``clock_tree_built`` set, so the port budgets count from the mean
  arrival, and setup and hold are repaired with a hold margin of 10 ps. Hold
  is then repaired once more with the case analysis on ``scan_en`` lifted.
- Global route on M2 to M6 (row decoder) or M2 to M7 (top), clock nets on M4
  and above, with a layer adjustment of 0.25. Setup and hold are repaired on
  the routed estimate (hold again with ``scan_en`` free), the changed nets are
  rerouted incrementally and antennas are repaired.
- Detailed route on the same layers, antenna check and repair, and a second
  detailed route only where a diode went in.
- Fill with decap and filler cells, extraction, and the GDS merged from the
  cells' layouts by KLayout. The fakeram cells have no layout in the kit and
  stay empty. The row decoder's GDS goes into the top's as a cell.

The hand-off views of the row decoder are now written from its final database
with the clock tree propagated and the extracted SPEF read for the view's
corner.

Row decoder
-----------

The tree has 7,682 sinks under 64 clock gates, with ten levels and a latency
of 321 to 338 ps at the slow corner (17 ps of skew inside the tree). The SRAMs
arrive late on their leaves, 357 ps against 281 ps at the capturing flops,
which costs the read paths but keeps their hold.

The figures of R2 at each stage:

.. code-block:: text

   Clock tree: u_tree_memory.u_macro on clknet_leaf_0__008108_
   worst slack max -20.71        (global route, before repair)
   worst slack max -1.18         (global route, after repair)
   worst slack max 7.42          (final, extracted)

Hold costs the most area at this level. In R2 the tree's hold repair
inserted 5,378 buffers and global routing another 882, taking the core from
69% to 74%. Of the 6,417 hold buffers in the final netlist, 4,052 chains end
on a flop's scan input (SI), where the flop before it on the chain drives it
directly, and fewer than 10 end directly on an SRAM pin. The hold margin of
10 ps is the next thing to lower at this level. The tightest global routing
cells lie along the pin edge of the tree memory (36.5, 67.3 um). Global
routing ended with 2 gcell edges one track over their adjusted capacity, all
with free tracks, and detailed routing closed without violations.

The worst setup path of R2 after extraction runs from a partial-sum read
(``u_partial_sums.u_macro/rdata_out``) through the metric adders to a
``leaf`` register, with +7.4 ps. The ICG enable of ``u_entry_gate`` sees 310 ps
of setup skew, because the gate sits at the end of the trunk and its enable
register on a leaf, but it meets.

Top
---

The top's first routing (R3) put each row decoder's clock pin on the net
below the root buffer. The tile's own tree takes 300 to 340 ps, against about
250 ps for the top's registers, so the tile's boundary registers were clocked
about 90 ps after the channel registers that feed them. Hold repair after the
tree started from -90 ps at ``g_row_decoder[1].u_row_decoder/bist_write`` and
inserted 1,193 buffers on 603 endpoints.

Global routing after that repair left 1,774 gcell edges over capacity, all
of them between x = 240 and 260 um and y = 80 and 135 um, beside the input
buffer's pin channel. We stopped that run at global route.

Leaving the tiles on the clock net for the tree builder to balance by the
insertion delay of their views (R4) made it worse: the tree's latency spread
over 223 to 569 ps (345 ps of skew) and hold repair took 2,171 buffers. That
run was judged at the clock tree and not routed further.

The fix (R5) connects the tiles to the clock port's net, ahead of the top's
root buffer, and puts a chain of BUFx4 in front of that root buffer. The chain
grows one buffer at a time until the worst hold into the tiles is met, so it
follows the tile's views when they change:

.. code-block:: text

   Clock tree: 0 delay buffers, worst hold into the tiles -74.6 ps at g_row_decoder[0].u_row_decoder/bist_write
   Clock tree: 5 delay buffers, worst hold into the tiles -7.0 ps at g_row_decoder[0].u_row_decoder/bist_write
   Clock tree: 6 delay buffers, worst hold into the tiles 6.3 ps at g_row_decoder[0].u_row_decoder/bist_write

With six buffers the top's registers are clocked at about 420 ps. Global
routing after repair then left 8 gcell edges one track over, and detailed
routing closed clean. The remaining congested cells lie in the input
buffer's pin channel (x = 246 to 252 um). The tck tree has 80 sinks, a latency of 158 to 168 ps and 10 ps of
skew.

The worst setup path of R5 runs from the ``out_ready`` port into the output
buffer's data registers (+88.7 ps). Its first three cells are hold buffers,
because the port's hold budget of 0 ps counts from the mean arrival.

R7 is the top again on the views of R6, with the repeated hold repair for
``scan_en``. The top was synthesized again against the new views and placed
at +180 ps. The chain then took seven buffers, global routing left 3 gcell
edges one track over and detailed routing closed clean. The worst setup path
after extraction runs from the ``in_valid`` port to
``u_mbist_controller.acknowledge`` (+130.7 ps), and the worst hold is +6.4 ps
at the fast corner on a scan input of the sequencer. The router's timing of R7
with the shift constraints gives +137.8 ps of hold from ``scan_en``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - stage reached
     - WNS (ps)
     - hold (ps)
     - overflow after repair
     - DRC
     - area (um2)
   * - R1
     - row_decoder
     - first scripts
     - final, GDS
     - +7.8
     - +9.2
     - 3 edges, 4 tracks
     - 0
     - 11,609
   * - R2
     - row_decoder
     - clock nets repaired after the SDC is read again
     - final, GDS
     - +7.4
     - +8.3
     - 2 edges, 2 tracks
     - 0
     - 11,551
   * - R3
     - juneberry_ecc
     - tiles below the root buffer
     - global route
     - +9.0
     - +10.0
     - 1,774 edges, 2,420 tracks
     - 
     - 45,370
   * - R4
     - juneberry_ecc
     - tiles balanced by the tree builder
     - clock tree
     - +25.3
     - +10.0
     - 
     - 
     - 
   * - R5
     - juneberry_ecc
     - tiles on the port net, delay chain ahead of the top's tree
     - final, GDS
     - +88.7
     - +8.9
     - 8 edges, 8 tracks
     - 0
     - 45,062
   * - R6
     - row_decoder
     - hold repaired again with ``scan_en`` free
     - final, GDS
     - +6.7
     - +9.4
     - 4 edges, 4 tracks
     - 0
     - 11,564
   * - R7
     - juneberry_ecc
     - on the views of R6, hold repaired again with ``scan_en`` free
     - final, GDS
     - +130.7
     - +6.4
     - 3 edges, 3 tracks
     - 0
     - 45,084

TNS is 0 in every run. Hold is the worst of both corners, which is the fast
one everywhere.

Sign-off
--------

The row decoder's R1 database was run through sign-off's slack, electrical,
routing and antenna checks (``signoff run signoff/row_decoder.toml
--only slack,electrical,routing,antenna``, from a copy of the repository with
R1 in its hand-off folder):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  routing      5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        51 of 54 items passed
         fail hold/shift/SS: -0.032966 ns (at least 0), scan_en to bist_address_q[7]$_DFF_P_/SE; 1 of 23570 endpoints miss

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func
     - +10.4
     - +202.5
     - +238.1
     - +17.7
     - +13.7
     - +9.3
   * - shift
     - +4,008.9
     - +4,286.5
     - +4,431.7
     - -33.0
     - -32.3
     - -26.6
   * - mbist
     - +10.4
     - +202.5
     - +238.1
     - +17.7
     - +13.7
     - +9.3

Sign-off's setup slack of +10.4 ps sits 2.6 ps above the router's +7.8 ps,
and its worst path is the same partial-sum read into ``leaf[3][3]``.

The one miss is a shift-mode hold path from the ``scan_en`` port to the scan
enable of ``bist_address_q[7]``. The functional constraints hold ``scan_en``
at 0, so the repair never saw that path. In scan shift its hold budget of
0 ps counts from the mean arrival (288 ps at SS), while this flop's leaf
arrives at 335 ps. The clock tree and global route stages now repeat hold
repair once with the case analysis on ``scan_en`` lifted (R6).

R6 has the repeated hold repair. It cost 1,074 more hold buffers (419 after
the tree and 655 at global route), and the final setup slack fell from +7.4
to +6.7 ps. The router's own timing of R6 with the shift constraints and both
corners gives +25.6 ps of hold from ``scan_en`` and +9.4 ps of hold in all.

The same sign-off checks on R6 met every timing item:

.. code-block:: text

   PASS  routing      5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        54 of 55 items passed
         fail pending/*: nothing fails under the pending row row_decoder:slack: remove the row
   figures: wire_length_um=4.8021e+05 period_ns=0.952 setup_slack_ns=0.012284 hold_slack_ns=0.008293

Setup is +12.3 ps at SS in the functional and BIST modes, and hold is +8.3 ps
at FF in every mode, with +21.1 ps of shift-mode hold at SS. The one failing
item is the pending row for the row decoder's slack, which no longer has a
miss under it.

Not run or not checked
----------------------

- Flat timing of the top with the tiles' SPEF, and the top's sign-off.
- The other sign-off checks of the row decoder (DRC, LVS, grid, IR drop,
  equivalence and the rest).
- DRC and LVS of either GDS. The GDS merge reported no empty cell other than
  the fakerams.
- Hold into the tiles at the top rests on the tile's timing views, which were
  written one corner a session from the routed tile.
- Repair runs on the functional constraints, with ``scan_en`` freed for one
  hold pass. The shift and BIST modes are otherwise timed only by sign-off on
  R1 and by the router's shift-mode timing of R6 and R7 above.
- Equivalence of the final netlists with the RTL.
