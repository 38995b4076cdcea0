Integration notes
=================

Juneberry-ecc is the soft-decision decoder of the read-retry path. The chip
places it as one hard macro of 564.732 x 141.210 um, a 4:1 strip that lies
along its length between the flash channel datapath (south) and the buffer
manager (north). Inside it, two copies of the hardened row decoder stand at the
ends of the strip, and the buffer SRAMs and the top-level logic sit between
them. The ports and their protocols are defined in the interface note
(``doc/interface.rst``), and the floorplan is derived in the floorplan note.

.. image:: layout.png
   :width: 100%

The picture shows the top level as routed: the row decoder tiles in green
(the west one mirrored), the eight input buffer SRAMs in yellow, the two output
buffer SRAMs in teal, the standard cells in blue, the 10 um bus channel along
the north edge, and the pin markers of each edge with the buses they carry.
The bar at the bottom right is 50 um long.

The figures in this note that come from a layout are those of layouts R26
(row decoder) and R27 (top, ``runs/grid_rules.rst``) and their sign-off
runs.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 564.732 x 141.210 um, origin at the south-west corner
   * - core
     - 1.08 um inside the die on every side
   * - row decoder tile
     - 151.038 x 121.230 um, placed twice, decoder 0 at the west end (MY) and
       decoder 1 at the east end (R0)
   * - signal layers
     - M1 to M7 (M2 to M6 inside the row decoder)
   * - grid layers
     - M8 and M9 carry the power grid only
   * - abstract
     - an obstruction over the whole outline on every layer from M1 to M9

The abstract blocks every layer over the whole block, so the chip routes
around the block and never across it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - span
   * - south
     - ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_data[63:0]``,
       ``in_last``
     - 69
     - M5
     - middle 40% of the edge (x = 169.4 to 395.3 um)
   * - north
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_last``,
       ``sts_valid``, ``sts_ready``, ``sts_data[31:0]``
     - 101
     - M5
     - middle 40% of the edge (x = 169.4 to 395.3 um)
   * - west
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 40
     - M4
     - whole edge

The exact pin positions are in the DEF and LEF of the hand-off. The pins are
placed by the layout within these spans, so they may move between layouts.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - modes
     - notes
   * - ``clk``
     - south
     - 0.952 ns (1.05 GHz)
     - functional, memory BIST
     - one clock for the whole core, both row decoders included
   * - ``clk``
     - south
     - 10 ns
     - scan shift and capture
     -
   * - ``tck``
     - west
     - 20 ns or longer
     - every mode
     - asynchronous to ``clk``, so the chip need not balance the two

The block was closed with 30 ps of setup and 8 ps of hold uncertainty on each
clock and 5% of on-chip variation. The port budgets below come on top of
these, and the chip's own skew to the block's port registers counts against
its side of each budget.

Each reset quiets only the ports of its own domain, and the other domain keeps
working through it.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - while asserted
   * - ``rst_n``
     - may change at any time, because ``u_reset_sync`` registers it twice on
       ``clk`` in both directions. It must stay low for at least 8 ``clk``
       cycles with ``clk`` running.
     - two ``clk`` edges after ``rst_n`` rises. The first beat accepted after
       the release is taken as a header.
     - from the third ``clk`` edge after ``rst_n`` falls, ``in_ready``,
       ``out_valid``, ``out_last`` and ``sts_valid`` are low. The buffered
       codewords and the configuration are lost, no status word is given for
       them, and a BIST run is aborted. The TAP keeps working.
   * - ``trst_n``
     - clears the TAP at once, without a ``tck`` edge, and ``tdo_en`` falls
       with it
     - on the second rising edge of ``tck`` after ``trst_n`` rises. The TAP
       stays in Test-Logic-Reset for those two edges whatever TMS is.
     - ``tdo_en`` is low. The streams go on, and a BIST run in progress
       completes without an answer.

The core reset is synchronous at every flop and forces every clock gate open,
so ``clk`` must run during the reset. The 8 cycles give the synchronizer and
the gates time to pass the reset to every flop.

At power-up we expect this order:

#. Hold ``rst_n`` and ``trst_n`` low, and ``test_mode``, ``scan_en`` and
   ``scan_in`` at 0.
#. Run ``clk`` for at least 8 cycles. Until the third edge, the stream outputs
   are unknown and must be ignored.
#. Release ``trst_n``, before or after ``rst_n``. It must have been low at
   least once before ``rst_n`` is released. The BIST request flop of the TAP is
   cleared only by ``trst_n`` (five ``tck`` cycles with TMS high do not clear
   it). A request left over from power-up can start a BIST run, which holds
   ``in_ready`` low for about 2,600 cycles, or give an aborted answer once the
   core leaves reset.
#. Release ``rst_n``, and send a configuration packet before the first
   codeword. A codeword that arrives with no configuration is read in full and
   reported with status kind 4.

A chip that never uses the TAP may hold ``trst_n`` low for good. The streams
do not depend on it.

With ``test_mode`` high, both reset synchronizers are bypassed and the flops
take their reset from the pins directly. ``test_mode`` must be 0 in functional
operation and in memory BIST.

Port budgets
------------

The block was closed against these delays outside it. Every budget counts from
the mean clock arrival at the block's port registers, not from the clock pin,
and every minimum is 0 ps. Inputs were driven by a BUFx2 (BUFx4 on ``clk`` and
``tck``) and outputs loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - functional and memory BIST (ps)
     - scan shift (ps)
   * - ``in_valid``, ``in_data``, ``in_last``
     - in
     - 380
     - 5,000
   * - ``in_ready``
     - out
     - 380
     - 5,000
   * - ``out_ready``, ``sts_ready``
     - in
     - 430
     - 5,000
   * - ``out_valid``, ``out_data``, ``out_last``, ``sts_valid``, ``sts_data``
     - out
     - 430
     - 5,000
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 476
     - 5,000
   * - ``scan_in``
     - in
     - held at 0
     - 5,000
   * - ``scan_out``
     - out
     - no path (gated by ``test_mode``)
     - 5,000
   * - ``tms``, ``tdi``, ``trst_n``
     - in
     - 5,000 of ``tck``
     - 5,000 of ``tck``
   * - ``tdo``, ``tdo_en``
     - out
     - 5,000 of ``tck``
     - 5,000 of ``tck``

The ``clk`` ports get half of the clock period of their mode, apart from the
streams in functional operation. The TAP pins get a quarter of the ``tck``
period, because TDO changes on the falling edge. The functional and BIST
constraints hold ``scan_in`` at 0 by case analysis, so the chip must keep it at
0 outside test.

Timing views at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The timing views count from the edge at the block's ``clk`` pin, so every arc
includes the block's own clock tree. The budgets above count from the port
registers, which lie one insertion delay behind the pin. The table gives a few
arcs of the top's views at 20 ps of clock and data transition and 10 fF of
load, from layout R27. Where the rise and fall arcs differ, the table gives
the later constraint for setup and hold, and the range of the arcs for the
clock tree and the output.

.. list-table::
   :header-rows: 1

   * - arc
     - slow (ps)
     - fast (ps)
   * - ``clk`` insertion delay, min to max clock tree path
     - 359.9 to 550.8
     - 215.2 to 327.7
   * - ``in_data[0]`` setup to ``clk``
     - -177.6
     - -114.8
   * - ``in_data[0]`` hold to ``clk``
     - 275.2
     - 171.2
   * - ``clk`` to ``out_data[0]``, min and max
     - 483.4, 509.1
     - 283.2, 293.6

The negative setup means that ``in_data[0]`` may reach the pin up to 178 ps
after the capturing edge at ``clk`` (slow), and the hold means that it must not
change until 275 ps after that edge (171 ps at fast). The window sits that late
because the port register sees the clock an insertion delay after the pin.

What this leaves for the chip depends on where its own flops facing the block
are clocked:

- If the chip's tree brings the edge to its flops facing the block when the
  block's port registers get it, one insertion delay after the pin, the chip
  has the budgets above, 380 ps for the LLR stream and 430 ps for the output
  streams, with a hold margin of 0 ps, counted from that common edge. The views
  give the insertion delay as a range, and the port registers' mean arrival
  lies inside it. Balancing to the top of the range takes the difference out of
  the input budgets.
- If the chip clocks those flops at the time of the block's ``clk`` pin, it
  gains the insertion delay on its input paths but must pay it in hold. At fast,
  new data on ``in_data[0]`` must then reach the pin no earlier than 171 ps
  after the edge, which takes hold buffers on every input of the stream. On the output side
  ``out_data[0]`` leaves 509 ps after the edge at slow, so a chip flop clocked
  at the pin keeps 952 - 509 = 443 ps, less its setup and the uncertainty, for
  the wire. Other outputs may leave later.

We recommend the first way, because the budgets were closed for it. Note that
the block's own hold margin at its input ports is small (+20.75 ps at FF in the
flat timing of the top alone), so the chip's minimum delay must honour the 0 ps
budget.

Supply
------

The block is fed from bumps that land on its M9 straps. The bumps are 16 um
pads on a 50 um grid centred on the die, with VDD and VSS alternating in both
directions. For this die there are 11 columns and 3 rows (17 VDD, 16 VSS).

.. list-table::
   :header-rows: 1

   * - bump (i, j)
     - x (um)
     - y (um)
     - supply
   * - i = 0 to 10, j = 0 to 2
     - 20.7 + 50 i
     - 17.8 + 50 j
     - VDD where i + j is even, VSS where it is odd

The M9 straps of each supply repeat every 8 um, so every pad covers two straps
of its own supply. The chip's bump plan must match this grid, since the block's
drop was analysed with its sources at these points (six points on the two
straps under each pad).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS spacing (um)
     - pitch of one supply (um)
     - level
   * - M1, M2
     - horizontal, the cell rails
     - 0.018
     -
     - 0.54
     - both
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4 (top), 4.94 (row decoder), 1.08 over the top's SRAMs, 0.54 over the
       row decoder's
     - both
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - both, the row decoder's supply pins
   * - M7
     - vertical
     - 0.544
     - 0.48
     - 10.8
     - top, dropped onto the tiles' M6
   * - M8
     - horizontal
     - 1.6
     - 2.4
     - 8.0
     - top
   * - M9
     - vertical
     - 1.6
     - 2.4
     - 8.0
     - top, the block's supply pins

Static drop
~~~~~~~~~~~

The specification allows a static drop of 3% on each rail at 1.25 times
full-load power. The drops of the two levels add, so sign-off holds them at
full load to 2.1% at the top and 0.3% in the row decoder. Together that is 2.4%
at full load, which is the 3% at 1.25 times. Those shares take up the whole
limit from the bumps to the cells, with the bumps taken as ideal sources. What
the chip may lose ahead of the bumps (package, bumps and any chip grid above
the block) is therefore what the block's measured drop leaves of the 3%.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - VDD
     - VSS
   * - top, sign-off at full load
     - 2.1%
     - 1.63%
     - 1.45%
   * - row decoder, sign-off at full load
     - 0.3%
     - 0.220%
     - 0.204%
   * - both levels together, own map at 1.25 x full load
     - 3% (18.9 mV)
     - 12.42 mV (1.97%)
     - 10.17 mV (1.61%)
   * - left for the chip at 1.25 x full load
     -
     - 6.48 mV
     - 8.73 mV

Sign-off gives its figures against 0.7 V. The own map takes the drop against
0.63 V, the slow corner's supply, where a given power draws the most current,
and it adds the top's worst drop to the worst drop inside a row decoder. Every
SRAM is taken as enabled, at the specification's power for its size, so the
drop at the SRAMs is an estimate. The map
drew 62.52 mW at 1.25 times full load.

Power
-----

Power is taken at the typical corner on the final netlists and their
parasitics, with the activity of the testbench's own runs of each load.

.. list-table::
   :header-rows: 1

   * - load
     - total (mW, estimate)
     - standard cells (mW)
     - SRAMs (mW, estimate)
     - standard cells against full load
     - limit
   * - full
     - 55.33
     - 26.02
     - 29.31
     - 100%
     -
   * - quarter
     - 16.96
     - 8.18
     - 8.78
     - 31.5%
     - 40%
   * - idle
     - 4.15
     - 2.09
     - 2.06
     - 8.0%
     - 15%

Full load is back-to-back retry codewords at the noise edge with every stage
run on every row, quarter load one such stage in every four stage times, and
idle the configured block with no codeword in flight. While idle, no SRAM is
enabled and their clocks are stopped. The SRAM figures rest on the kit's
typical-only SRAM views, so they and the totals are estimates. The simulation
has no cell delays, so glitches are not counted.

Scan
----

Every flop on ``clk`` but the two of the core reset synchronizer is a scan
flop on one of 16 chains. The TAP's flops, on ``tck``, are not scanned. The top
holds four chains, and each row decoder six, so decoder k takes
``scan_in[4 + 6k +: 6]`` and gives ``scan_out[4 + 6k +: 6]``.

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - flops
     - length (shift cycles)
     - ``scan_out`` inverted
   * - 0
     - top
     - 1,688
     - 1,688
     - no
   * - 1
     - top
     - 1,688
     - 1,688
     - no
   * - 2
     - top
     - 1,688
     - 1,688
     - no
   * - 3
     - top
     - 1,689
     - 1,689
     - yes
   * - 4
     - row decoder 0
     - 1,675
     - 1,675
     - yes
   * - 5
     - row decoder 0
     - 1,676
     - 1,676
     - no
   * - 6
     - row decoder 0
     - 1,675
     - 1,675
     - yes
   * - 7
     - row decoder 0
     - 1,676
     - 1,676
     - no
   * - 8
     - row decoder 0
     - 1,675
     - 1,675
     - yes
   * - 9
     - row decoder 0
     - 1,676
     - 1,676
     - no
   * - 10
     - row decoder 1
     - 1,675
     - 1,675
     - yes
   * - 11
     - row decoder 1
     - 1,676
     - 1,676
     - no
   * - 12
     - row decoder 1
     - 1,675
     - 1,675
     - yes
   * - 13
     - row decoder 1
     - 1,676
     - 1,676
     - no
   * - 14
     - row decoder 1
     - 1,675
     - 1,675
     - yes
   * - 15
     - row decoder 1
     - 1,676
     - 1,676
     - no

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop
(SDFH) has only an inverted output, so a chain inverts once at every flop and
at every inverter on its way. The last column gives the net result, which the
tester must apply to what it shifts out. The longest chain takes 1,689
cycles, and the mean is 1,678.7 flops.

The shift clock is 10 ns. The project's scan shift check changes ``scan_in``
1 ns after each falling edge of ``clk`` and samples ``scan_out`` 1 ns before
each rising edge, with ``rst_n`` high and ``trst_n`` low, and it shifts 256
random bits through every chain. On the hand-off netlists of R26 and R27 it
passed, 256 bits through each of the 16 chains.
To enter scan test:

#. Set ``test_mode`` to 1 first. It bypasses the reset synchronizers, so the
   flops take their reset from ``rst_n`` directly, and it opens the gates on
   ``scan_out`` and on the heads of the top's chains, which hold those ports at
   0 outside test.
#. Set ``scan_en`` to 1 to shift. It selects the scan inputs and opens every
   clock gate through its test enable.
#. For capture, drop ``scan_en`` with ``test_mode`` still high. The shift
   mode's constraints leave ``scan_en`` free, so capture is timed at the same
   10 ns clock. The block has no at-speed test mode.

To leave, drop ``scan_en`` first and ``test_mode`` after it, then apply a core
reset as at power-up before functional use.

Memory BIST
-----------

Memory BIST runs March C- on every SRAM of the block and is started and read
through the TAP. The instruction register has 4 bits, captures ``0001`` and
holds IDCODE after a TAP reset. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x1EC00001``
   * - MBIST_START
     - ``1000``
     - 1 bit, an Update-DR with 1 requests a run
   * - MBIST_STATUS
     - ``1001``
     - 32 bits, captured in Capture-DR
   * - BYPASS
     - ``1111`` and every unused code
     - 1 bit

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - field
   * - 31
     - request pending, from the MBIST_START update until its answer is taken
   * - 30:28
     - result: 0 none, 1 pass, 2 fail, 3 refused, 4 aborted
   * - 27:25
     - 0
   * - 24:0
     - fail flag of each SRAM from the last run: bits 7:0 the input buffer,
       9:8 the output buffer, 10 + 3k to 12 + 3k row decoder k (tree,
       partial-sum and path memory), bits 24:16 always 0

A run goes like this:

#. Wait until no codeword is in flight, meaning that every accepted packet has
   had all its data beats, its status word and its output beats transferred,
   and the input is not dropping the beats of a failed packet.
#. Scan ``1000`` into the instruction register, then scan 1 into the data
   register. The Update-DR makes the request.
#. Scan ``1001`` into the instruction register and scan the 32-bit data
   register until bit 31 reads 0. Bits 30:28 then hold the result and bits 24:0
   the fail flags.

From the grant, ``in_ready`` is low until the run ends. A run holds the SRAMs
for 2,588 ``clk`` cycles (2.46 us at 1.05 GHz), and with the two handshakes
across the clock domains the answer reaches the TAP about 2.6 us after the
Update-DR at a 20 ns ``tck``. The run leaves the buffers empty and keeps the
configuration, so codewords can follow without a new configuration packet.

.. list-table::
   :header-rows: 1

   * - case
     - MBIST_STATUS after the answer
   * - clean run
     - result 1, fail flags 0
   * - failing SRAM
     - result 2, the flag of each failing SRAM set
   * - request while a codeword is in flight
     - result 3 at once, nothing changes, and the fail flags are those of the
       last run
   * - core reset during a run, or a request not yet answered when a core
       reset ends, or one whose synchronized copy at the BIST controller rises
       within three ``clk`` cycles after the synchronized reset ends (two
       ``clk`` edges after ``rst_n`` rises)
     - result 4, fail flags 0, and no run starts
   * - core reset while the answer of a run waits for the TAP (``in_ready``
       has risen at the end of the run)
     - the run's answer, result 1 or 2 with its flags, and no run starts
   * - TAP reset during a run
     - no answer. The run completes, with ``in_ready`` low until it ends, and
       bits 31:28 read 0.
   * - MBIST_START while a request is pending
     - ignored

Hand-off views
--------------

``make handoff`` writes the views of one level into ``build/LEVEL/handoff/``,
for ``LEVEL=row_decoder``, ``LEVEL=juneberry_ecc`` (the default) and
``LEVEL=juneberry_ecc_x4``. The
top's target builds the row decoder's layout and views first, because the top
reads them. The router repeats the layouts of record only at six threads, so
the hand-off is built with ``THREADS=6``. ``make release`` builds both levels from an empty
build folder and runs sign-off on each.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the layout, merged from the cells' layouts, with the row decoder's
       layout inside the top's. The kit has no layout for its SRAMs, so the
       SRAM cells are empty.
   * - ``LEVEL.def``
     - the routed and filled design, the portable form of the database
   * - ``LEVEL.odb``
     - the router's final database, which is the tapeout database. Only the
       router reads it, so the DEF stands in for it elsewhere.
   * - ``LEVEL.lef``
     - the abstract, with the signal pins, the supply pins (the M9 straps at
       the top, the M6 straps in the row decoder) and the obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C. Each
       is written in a session of its own, from the functional constraints
       without their driving cells, which would otherwise count into every
       arc. The chip times its own drivers. The views hold the functional
       mode only.
   * - ``LEVEL.v``
     - the final netlist, without fill and decap cells
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - the parasitics under each sign-off corner's name. The kit has one set of
       extraction rules, so the three files are the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - the constraints of each mode

Note that the mode constraints source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which finds the port registers' mean clock arrival in the
loaded layout. A tool without that file must replace it by a reference to a
port register, or the budgets will count from the clock pin.

The four-decoder derivative
---------------------------

``juneberry_ecc_x4`` is placed like ``juneberry_ecc`` but holds four row
decoder tiles and 22 SRAMs. Its ports, clocks, resets, modes and port budgets
are those above, with 28 scan chains in place of 16. Its hand-off views come
from ``make handoff LEVEL=juneberry_ecc_x4`` under the cell name
``juneberry_ecc_x4`` in every file, and its IDCODE reads ``0x1EC04001``. The
figures here come from layout D5 (``runs/grid_rules.rst``), the derivative's
hand-off layout, its sign-off run and its own checks.

.. image:: layout_x4.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 748.440 x 187.110 um (140,041 um2), origin at the south-west corner
   * - row decoder tiles
     - four in one row on the south edge, decoders 0 and 1 west (MY), 2 and 3
       east (R0), the outer tiles 0 and 3
   * - south pins
     - ``clk``, ``rst_n`` and the input stream, middle 14% of the edge
       (x = 321.8 to 426.6 um), M5
   * - north pins
     - the output and status streams, middle 14% of the edge, M5
   * - west pins
     - the TAP pins, ``test_mode``, ``scan_en``, ``scan_in[27:0]`` and
       ``scan_out[27:0]``, whole edge, M4 (64 pins)
   * - supply
     - bumps at a 50 um pitch on M9 as for 1.0, 180 feed points a rail

Scan chains 0 to 3 hold the top's own flops (1,690 or 1,691 each). Tile k takes
``scan_in[4 + 6k +: 6]``, and each of its chains leaves the tile through 15 of
the top's flops to ``scan_out[4 + 6k +: 6]``, 1,690 or 1,691 flops in all.
Chains 2 and 3 and every odd-numbered tile chain invert from ``scan_in`` to
``scan_out``. The longest chain takes 1,691 shift cycles.

Memory BIST covers the 22 SRAMs through the same TAP registers. The fail flags
are bits 7:0 (input buffer), 9:8 (output buffer) and 10 + 3k to 12 + 3k (row
decoder k) of ``MBIST_STATUS``. The testbench's ``mbist`` run took 22,737
cycles on the final netlists, as 1.0's did, because every SRAM is tested in
parallel and the drain covers the farthest tile.

Power comes from the derivative's own workload, quarter and idle runs on its
final netlists at the typical corner (``make power CHECK_LEVEL=juneberry_ecc_x4``).
SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells (mW)
     - SRAMs (mW, estimate)
     - total (mW)
   * - full (workload)
     - 49.95
     - 56.74
     - 106.69
   * - quarter
     - 15.08 (30.2%)
     - 15.93
     - 31.00
   * - idle
     - 3.39 (6.8%)
     - 2.84
     - 6.22

The static drop at 1.25 x full load with the specification's SRAM powers is
9.68 mV on VDD (1.54% of 0.63 V) and 7.86 mV on VSS (1.25%) for the top and a
row decoder together, against 3%. At the centre of the die, between the inner
tiles where the top's logic stands, the top's own drop is 6.79 mV on VDD and
5.29 mV on VSS. That leaves the chip about 9.2 mV on VDD and 11.0 mV on VSS
of the 3% at that load (``doc/ir_map_x4.png``).

The derivative is signed off on D5 (``SIGNOFF PASS juneberry_ecc_x4``, with
its mutant draws at 27 of 30 and 16 of 20 and its ``levels`` check against the
row decoder's run). In that run it has +37.9 ps of setup at SS and +5.9 ps of
hold at FF, with the tiles timed by their views, and flat with the four tiles
+3.71 ps (inside a tile, through its partial-sum SRAM, an estimate) and
+9.30 ps. Its timing views are written like 1.0's. The README
gives the state of every level at the current commit.

Misses and estimates
--------------------

These stand against the hand-off layouts:

- The derivative's testbench leaves 3 of the 30 mutants drawn over all
  modules and 4 of the 20 of its control draw, above the bars of 85% and 70%;
  ``doc/verification.rst`` examines the survivors.
- The derivative's worst hold in sign-off is +5.9 ps at FF, and flat with the
  tiles +9.30 ps.
- The row decoder's setup in sign-off is +7.9 ps at SS, and both tops' flat
  setup is +3.71 ps on a path inside a tile from its partial-sum SRAM, whose
  typical-only view makes that figure an estimate.

- The testbench's seven runs took 34.3 s together in the sign-off run of R27,
  and the derivative's nine 47.7 s in that of D5 (the simulator's wall times),
  while other checks ran on the machine; alone on it, in the release run of
  1.2, they took 23.7 s and 35.8 s. The derivative's bench is over the 40 s
  that sign-off advises on a busy machine.
- The top's worst hold margin in sign-off is +7.6 ps at FF, a scan shift path
  into the BIST collar of input buffer SRAM 7. Every port has at least
  +20.75 ps at FF in the flat timing of the top alone.
- The SRAMs have typical-only timing views, which carry a 10% derate in place
  of 5%. Every slack through an SRAM is an estimate.
- SRAM power, and so the totals of the power table and the drop at the SRAMs,
  rest on the same views or on the specification's figures and are estimates.
- The GDS has empty SRAM cells. The kit's deck ran in sign-off on the windows
  that it draws, a fifth of a large die. The project's short-edge check
  measures the spacing rules at wire ends, which that deck does not report,
  over the whole die, and a scratch run of the deck's M4 to M9 rules covered
  the whole of D5; the deck's other rules have not run on the whole die.
- Inside a row decoder the own drop map and sign-off differ (0.46% at 1.25 x full
  load of 0.63 V against 0.220% of 0.7 V at full load, with a share of 0.3%), because the map feeds
  the tile at the top's vias and draws its current at 0.63 V. The limit judges
  the sum of both levels.
- The flat timing of both levels leaves out pulse width and crosstalk
  (coupling counts as ground), and it reads the flow's parasitics.
- The block holds two row decoders and 16 SRAMs, about 147,000 cells, where the
  first plan had four decoders, 22 SRAMs and about 80,000 cells. Each stage
  takes twice the cycles of a four-decoder block, and the throughput goal is
  met normalized to four decoders.
