First synthesis and the number of row decoders
==============================================

The first synthesis of each level sized the design. Both ran at the slow
corner (SS, 0.63 V, 100 C) with LVT cells only, against the functional SDC of
the level, with registers kept under their RTL names and every clock gate kept.
The top level was synthesized with the row decoders as black boxes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - cells
     - flops
     - clock gates
     - slack estimate
   * - S1
     - row_decoder
     - first complete decoder
     - 60,990
     - 7,296
     - 64
     - -65 ps
   * - S2
     - juneberry_ecc, four decoders as black boxes
     - first complete top
     - 34,045
     - 7,113
     - 29
     - -133 ps
   * - S3
     - row_decoder
     - decoder at commit c8efbbc
     - 55,080
     - 7,680
     - 64
     - -18 ps
   * - S4
     - juneberry_ecc, two decoders as black boxes
     - top at commit f03a946
     - 27,219
     - 6,835
     - 29
     - -104 ps

The figures of S3 and S4 come from ``build/<level>/synth/results.rpt`` and the
synthesis log, as ``make synth-<level>`` writes them.

Choice
------

With S3 and S4 the design holds 27,219 + n x 55,080 cells for ``n`` row
decoders:

.. list-table::
   :header-rows: 1

   * - ROW_DECODERS
     - cells
     - SRAMs
   * - 2
     - 137,379
     - 16
   * - 3
     - 192,459
     - 19
   * - 4
     - 247,539
     - 22
   * - 5
     - 302,619
     - 25

Two decoders come nearest the 80,000 cells of the requirements within the
accepted range of two to five, so ``ROW_DECODERS`` is 2 in ``juneberry_pkg``.
The design is still 1.7 times the planned size. Each decoder is 2.75 times its
planned 20,000 cells, because the crossbars of the lazy-copy pointers (segment
and depth pointers for eight paths) and the flop tree of depths 3 to 6 hold
most of its cells. The top level is 1.4 times its planned 20,000, mostly in
the symbol store (2,048 flops) and the configuration registers (about 1,300).

The row decoder passes the size bar (1.5 x 40,000 = 60,000 synthesized cells)
with S3 and failed it with S1, by 990 cells.

What was not run: a synthesis with SLVT cells, and a synthesis with three or
more decoders in one netlist.
