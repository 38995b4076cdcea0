Floorplan and power grid
========================

The block is a 4:1 strip. The row decoder tiles hang from a bus channel along the north edge, the
first half of them on the west side and mirrored, the rest on the east side (one on each side with
``ROW_DECODERS`` at 2). The input buffer, the output buffer and the logic of the top level sit in
the centre between them. LLRs enter at the
middle of the south edge, decisions and status words leave at the middle of the north edge, and the
TAP and scan pins are on the west edge.

.. image:: layout.png
   :width: 100%

The scripts in ``flow/`` derive every size below from the synthesized netlist and the settings in
``flow/juneberry_ecc.tcl`` and ``flow/row_decoder.tcl``. The figures in this note come from the
synthesized netlists of the frozen RTL with two row decoders. The row decoder has 60,800 cells
against the planned 20,000, so two tiles now take more room than the four planned ones (36,620
against 24,640 um2).

Sizing rules
------------

Both levels are sized the same way:

- The cell area counts every flop at the size of its scan twin, since the layout swaps them right
  after the floorplan (SDFHx1 is 0.365 um2 against 0.292 um2 for DFFHQNx1).
- The core area is (cells + macros) / (U - 0.005), where U is the starting utilization and 0.005 is
  the share of the tap and end cap cells (0.108 um wide, one every 25 um in each row and two at
  every row end).
- The core edges are rounded up to whole rows (0.27 um) and sites (0.054 um), and the core sits
  1.08 um (four rows) inside the die.
- Macros count at their full outline. At the top a row decoder counts as its whole die.

.. list-table::
   :header-rows: 1

   * - level
     - U
     - outline
     - cells (um2)
     - macros (um2)
     - core (um)
     - die (um)
   * - ``row_decoder``
     - 65%
     - core 0.8:1 (height to width)
     - 9,406
     - 2,024
     - 148.9 x 119.1
     - 151.0 x 121.2
   * - ``juneberry_ecc``
     - 62%
     - die 4:1
     - 4,451
     - 43,643
     - 562.6 x 139.1
     - 564.7 x 141.2

For the 4:1 die of height h and core margin m, the core area A gives
(4 h - 2 m)(h - 2 m) = A, which is solved for h. The top's macro area is ten 256x64 SRAMs
(10 x 702.2 um2) and two tiles (2 x 18,310 um2). The floorplan stops with an error if the SRAMs
do not fit between the tiles, and it raises the core height if the tiles and the channel need more
than the 4:1 outline gives, which breaks the outline.

The row decoder's shape is therefore set by the top. Its die, plus the 10 um channel and a 1.5 um
halo, must fit in the top's core height:

- The top's core area is (4,451 + 7,022 + 2 x 18,310) / 0.615 = 78,200 um2, which gives a die of
  141.2 um and a core of 139.1 um in height.
- That leaves 139.1 - 10 - 1.5 = 127.6 um for the tile's die, or 125.4 um for its core.
- A core of 17,730 um2 (9,406 + 2,024 over 0.645, rounded to rows and sites) at a height-to-width
  ratio of 0.8 is 119.1 um high, so the tile fits with 6.3 um to spare.

A tile of the planned 1.25:1 shape (a core 119.1 um wide and 148.9 um high) would have raised the
top's core to about 162 um and made the die 3.5:1.

Top level
---------

Row decoder tiles
~~~~~~~~~~~~~~~~~

The tiles are placed in the order of their instance names, so decoder 0 is at the west end. Each
tile touches the underside of the 10 um channel, so its pins on the north edge face the load,
result and BIST buses. The west tiles are mirrored (MY) so that the pin order runs the same way from
the centre outwards on both sides. Tiles stand 3.5 um apart, which is their two 1.5 um halos and a
margin for the snap of each macro to the routing tracks.

Input and output buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Every fakeram has its pins on the west edge (M4). The SRAMs are paired, the west one of a pair
mirrored (MY), so that both turn their pins into one shared 6 um pin channel. Pairs stand back to
back 3.5 um apart.

.. list-table::
   :header-rows: 1

   * - group
     - arrangement
     - size (um)
   * - input buffer
     - two rows of two pairs, slot A above slot B, hanging from the channel
     - 4 x 16.72 + 2 x 6 + 3.5 = 82.4 wide, 2 x 42 + 3.5 = 87.5 tall
   * - output buffer
     - one pair beside the input buffer, hanging from the channel
     - 2 x 16.72 + 6 = 39.4 wide, 42 tall

The free width between the inner tiles is split into three equal gaps: west tiles, gap, input
buffer, gap, output buffer, gap, east tiles. The Reed-Solomon decoder, the sequencer and the BIST
controller are placed under the output buffer, where the placer puts them by their connections.

Halos and pin channels
~~~~~~~~~~~~~~~~~~~~~~

Each macro has a 1.5 um halo on every side at the top, and 1.4 um in the row decoder, and no row
reaches into it. The halo keeps the pin
edges free for access, and the pin channel gives the hold buffers room. The fakeram pins need about
50 ps of hold at every corner, which takes up to five buffers an input:

- A 256x64 SRAM has 74 inputs (address, data, chip and write enable) on its 42 um pin edge. Five
  BUFx2 (0.073 um2) an input are 27 um2, or 1.1 um of depth along the edge at 60% density.
- A shared 6 um pin channel leaves 3 um of rows between the two halos, against 2.2 um for the two
  SRAMs' buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span
   * - south
     - ``clk``, ``rst_n``, ``in_*``
     - M5
     - middle 40% of the edge
   * - north
     - ``out_*``, ``sts_*``
     - M5
     - middle 40% of the edge
   * - west
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``scan_en``, ``test_mode``,
       ``scan_in*``, ``scan_out*``
     - M4
     - whole edge

Row decoder
-----------

The tree memory (64x256, 33.25 x 46.8 um) stands against the west edge of the core and is
mirrored, so that its pins face east into the datapath. The partial-sum and path memories
(64x64, 8.36 x 28 um each) are stacked against the east edge, unmirrored, with their pins facing
west. All three are centred vertically, so the sorter and metric logic sits between their pin
edges and the boundary registers fill the rows above them, next to the pins.

- The tree memory has 264 inputs on a 46.8 um edge, and its hold buffers need 96 um2, or 3.4 um of
  depth at 60% density. A 64x64 has 142 inputs on 28 um and needs 3.1 um.
- Every signal pin is on the north edge (M5), which faces the channel of the top.
- Signals route on M2 to M6. The abstract blocks M1 to M6 over the whole tile, so the top crosses
  the tiles on M7 only.

Power grid
----------

The cell rails on M1 and M2 are joined by straps on M5 and M6 at both levels. The row decoder's
grid ends at M6, whose straps are the tile's supply pins. The top adds M7, M8 and M9 and drops its
M7 straps onto the tiles' M6 pins. The SRAMs' supply pins are M4 bars across each macro, which the
M5 straps cross.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - VDD to VSS spacing (um)
     - pitch of one supply (um)
     - levels
   * - M1, M2
     - cell rails
     - 0.018
     - n/a
     - 0.54
     - both
   * - M5
     - vertical straps, cross the SRAM pins
     - 0.12
     - 0.072
     - 5.4 (top), 4.94 (row decoder)
     - both
   * - M6
     - horizontal straps, the tile's pins
     - 0.288
     - 0.096
     - 5.4
     - both
   * - M7
     - vertical straps onto the tiles
     - 0.544
     - 0.48
     - 10.8
     - top
   * - M8
     - horizontal straps
     - 1.6
     - 2.4
     - 8.0
     - top
   * - M9
     - vertical straps under the bumps
     - 1.6
     - 2.4
     - 8.0
     - top

A rail is 18 nm wide and has about 28 ohm/um on M1 and M2 together, so the row decoder, whose
share of the drop is 2.1 mV, keeps every rail end close to an M5 strap:

- The straps start 0.25 um into the core and repeat every 4.94 um, which puts a strap of each
  supply within 0.44 um of every rail end: the core's west and east edges, the tree memory's halo
  at 35.7 um and the east SRAMs' halo at 140.1 um.
- The router trims a strap 0.07 um clear of a macro's halo. With a 1.5 um halo the first row above
  the tree memory had a VDD rail that no strap reached, and it was fed from 39.9 um away (5.76 mV).
  The 1.4 um halo lets the straps reach it.
- SRAM clock buffers sit at the rail ends beside the SRAMs' clock pins, where the 5.4 um pitch had
  left 3.5 um of rail (4.4 mV).

The floorplan check holds the row decoder's rails to this (see Checks). The top keeps the 5.4 um
pitch: its worst rail end lies 4.7 um from a via and one rail has no via over 25 um between the
tiles, against a drop budget seven times larger.

Two via arrays get a set cut pitch to keep within the via spacing rules: 0.34 x 0.08 um between
M6 and M7 (also onto the tiles), and 0.114 um between M8 and M9. The platform gives M8 and M9 no
resistance, so the flow sets them to 8.4e-3 and 8.9e-3 ohm/um, the values of the extraction rules.

Grid repairs
~~~~~~~~~~~~

Two repairs follow the grid generator in ``flow/pdn.tcl``, at the floorplan, so that the router
sees their result.

Narrow M7 strips. Where a tile's halo cuts an M7 strap along its length, the generator keeps the
strip beside the halo at M7's minimum width of 32 nm, with its own vias. The derivative has three,
in the 3.5 um gaps between tiles 0 and 1 and between tiles 2 and 3, where they feed the short rows
of the gaps through M6 stubs. A V7 cut is as wide as such a strip, so V7.M7.EN.1 (11 nm of M7 on two
opposite sides) asks for 11 nm of the strip beyond the end cuts of each V7 array, and a strip that
ends at the edge of an M8 strap has only the array's own 4 nm. Each M7 piece narrower than the strap
width is lengthened to reach 11 nm past every V7 array on it. The row decoder and 1.0 have none.

M3 via pads. At each crossing of an M2 rail with an M5 strap, the M3 of the via stack is a pad 90 nm
wide and 34 nm tall. By the design rule manual an edge of 36 nm or less is a tip, and M3.S.2 keeps a
wire's side 25 nm from a tip. The router reads only the LEF's 18 nm there, and would run signal
wires 19 to 23 nm from the pads' ends. A pad 38 nm tall would have sides for ends, but its long
edges would come within 24 nm of the signal vias above and below it, which stand 26 nm from a 34 nm
pad. So the pads keep their height, and where the nearest M3 track that the router may use would
put a wire's side 18 to 24 nm from a pad's end, that pad is widened to 17 nm from the wire's side,
by up to 7 nm. The router then keeps that track clear beside the pad, and every wire it runs past a
pad's end stands 25 nm or more away. The repair widens 3,974 pads in the row decoder, 10,837 in 1.0 and 19,499 in the
derivative. ``make short-edges`` measures these gaps over the whole die (``doc/checks.rst``).

Bumps
~~~~~

Bumps are 16 um pads on a 50 um grid that is centred on the die. VDD and VSS alternate in both
directions, so each supply has a bump every 5,000 um2. With the die above there are 11 columns and
3 rows:

- x = 20.7 + 50 i um for i = 0 to 10, and y = 17.8 + 50 j um for j = 0 to 2.
- The bump at (i, j) is VDD where i + j is even and VSS where it is odd.

Since the M9 straps of each supply repeat every 8 um, every pad covers two straps of its own
supply. A bump is given to the sign-off configuration as six points, at the centres of those two
straps and at y - 6, y and y + 6 um. The floorplan writes the list for the present die into
``bumps.toml`` beside its database, for the power sources.

Drop budget
~~~~~~~~~~~

The static drop limit at full load is 2.1% at the top (14.7 mV at 0.7 V) and 0.3% inside the row
decoder (2.1 mV). A hand estimate for the top:

- The design review's drop case, 1.6 W/mm2, draws 2.3 uA/um2 at 0.7 V, or 11.4 mA a bump over its
  5,000 um2.
- Each supply has 20% of M8 and 20% of M9 (1.6 um in 8 um). At 0.4 ohm a square for M9, and
  taking M8 alike, the mesh is about 2 ohm a square for each supply.
- A pad of 8 um radius feeding a disc of 40 um radius (5,000 um2) drops
  (rho I / 2 pi)(ln(40 / 8) - 0.48) = 4.1 mV, or 0.6%, on M8 and M9.
- The M5 straps and the rails below them add well under 1 mV where no cell is more than 2.7 um
  from an M5 strap. A rail end fed from one side only is the exception, as the row decoder showed.

This is an estimate only. The sign-off figures are in the runs.

Scan chains
-----------

Right after the floorplan every flop of the core clock is swapped for its scan twin (DFFHQNx1 to
SDFHx1, and so on for each drive). SDFH's QN is the inverse of D, as DFFHQN's is, so the function
stays and each chain inverts at every flop. These keep their cells:

- the two flops of ``u_reset_sync``, which take the asynchronous ``rst_n``
- every flop of the TAP, found by its clock (``tck``), including its own reset synchronizer.

The chains are stitched after a first placement that minimizes wire length only. A ``scan_in`` port
that drives nothing yet starts one of the level's own chains, so the row decoder has
``DECODER_CHAINS`` and the top ``TOP_CHAINS``, 6 and 4 with two decoders. The design package
derives them from the two levels' scan flops (about 10,050 in a decoder and 6,750 at the top):
of the two decoder shares next to the proportional one it takes the one with the shorter longest
chain, because that chain sets the shift cycles of every pattern. The top's chains are
``scan_in[3:0]``, and decoder k takes ``scan_in[4 + 6k +: 6]``. The flops are cut into as many strips, running away from the scan
pins, and each chain goes out along one half of its strip and back along the other, so both of its
ends lie near its pins. A synchronizer's first stage is put just ahead of its second stage, so no
chain ends on it. The ports are buffered only after stitching, and ``scan_en`` and ``test_mode``,
which are under case analysis, get their port buffers by name. Placement then builds a buffer tree
for ``scan_en``.

The placed netlist of the row decoder was proved equal to the RTL with ``scan_en`` held at 0. At
the top, the placed netlist was proved equal to the synthesized one, which was proved equal to the
RTL, and a direct proof from the RTL ended without an answer.

Checks
------

``flow/check_floorplan.tcl`` runs in CI on each level's floorplan and placed DEF (``make
floorplan-check``) and fails with a message on any of these:

- utilization at the floorplan more than 1.5 points from the target, or the top's die not 4:1
- a macro outside the core, not fixed, or closer than two halos to another
- a macro without its halo, or a cell inside a halo
- a tile at the top not mirrored on the west side, an SRAM turned other than R0 or MY, an SRAM pin
  channel blocked by another macro or facing the core edge, or a row decoder SRAM whose pins face
  away from the datapath
- a pin off its edge, or a stream pin outside the middle of its edge
- signal layers above M7 (top) or M6 (row decoder), or a grid that does not reach M9 (top) or M6
  (row decoder)
- in the row decoder, an M2 rail piece whose last via to the straps lies more than
  ``rail_end_reach`` (1.0 um) from its end, or two vias along it further apart than the M5 pitch
- scan chains that do not run from each ``scan_in`` to its ``scan_out``, a count other than the
  design package's (16 at the top, of which ``TOP_CHAINS`` of its own, and ``DECODER_CHAINS`` in a
  row decoder), a scan flop left off the chains, a chain that ends on a synchronizer's first stage,
  or a first stage that reaches any flop but its second stage

A placed DEF with ``in_valid`` moved from the south to the north edge made it fail with
``pin in_valid is on the top edge, not bottom`` and exit 1. The row decoder's floorplan with the 5.4 um pitch and
1.5 um halos made the rail rule fail with ``the VDD rail at y 85.590 from 1.080 to 139.968 um ends
39.91 um from its last via``, among others.

First placement
---------------

Placement is timing driven, with scan flops, clock gates, 5% derates and 30 ps of setup
uncertainty, at the slow corner with ideal clocks. The row decoder's view at the top comes from its
own placed database. The target is a worst slack of -48 ps (5% of 0.952 ns).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - scan flops
     - chains
     - WNS (ps)
     - TNS (ns)
   * - ``row_decoder``
     - 55,600
     - 7,680
     - 3 of 2,560
     - +19
     - 0
   * - ``juneberry_ecc``
     - 27,199
     - 6,753
     - 10 of 675 or 676, and 6 in the tiles
     - -255
     - -4.7

On an earlier row decoder netlist, placement without setup repair ended at -138 ps. Its control
registers (``depth``, ``at_depth``, ``first``) fan out to thousands of tree flops through ten levels
of buffers, and repair_design sizes those only for slew. One ``repair_timing -setup`` before
legalization took that netlist to +15 ps, and the flow keeps it.

Every path of the top that misses starts or ends at a port:

- ``rst_n`` to ``out_valid``, ``in_ready`` and registers, 146 of the 152 failing endpoints
  (-255 ps). Synthesis merged the reset bypass mux of ``u_reset_sync`` into an OA222 gate, so the
  case analysis of ``test_mode`` no longer cuts the path from the pin.
- ``scan_in[13]`` to ``scan_in[15]`` into the east tile and its chains back to ``scan_out[13]`` to
  ``scan_out[15]``, which cross about 400 um from the west edge against the 476 ps budget of the
  functional mode (-147 ps).

Neither can be mended in the layout. The top's own chains start and end near the west edge and
meet the same budget.
