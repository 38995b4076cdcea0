Project checks
==============

The sign-off command does not measure every target of the specification. We
cover the rest with short checks in ``checks/``. Each one is a make
target (``checks/checks.mk``), reads one top and the row decoder beneath it
(``CHECK_LEVEL``, below), prints
one line that starts with its name and ``PASS`` or ``FAIL`` with its figure, and
exits non-zero when it fails or cannot run. A missing netlist, a line of a
netlist that cannot be read, a simulation that does not compile or ends
without its ``PASS`` line all count as failures.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - passes when
   * - ``reset-x``, ``reset-x-netlist``
     - control outputs after each reset from an unknown start
     - no sample is X or Z
   * - ``clock-gating``
     - share of flops behind a working clock gate, both levels
     - at least 95%
   * - ``vt-mix``
     - share of SLVT cells among the standard cells, both levels
     - at most 32%
   * - ``sram-idle``, ``sram-idle-netlist``
     - SRAM enable and clock pins while configured and idle
     - no enable and no clock edge in 5,000 cycles
   * - ``scan-shift``
     - a random pattern through each of the 16 chains of the stitched netlists
     - every bit arrives after the chain's length, with the chain's inversion
   * - ``flat-timing``
     - slack of both levels linked flat, every mode at SS and FF
     - no negative slack outside pending rows, and nothing in the flat run
       that neither level has alone
   * - ``ir-map``
     - static drop on VDD and VSS at 1.25 x full load, both levels
     - top worst plus row decoder worst at most 3% of 0.63 V on each rail
   * - ``short-edges``
     - side-to-side, tip-to-side and tip-to-tip gaps of M1 to M3, M8 and M9,
       over the whole die of one level's GDS (``short-edges-row_decoder``,
       ``short-edges-juneberry_ecc``, ``short-edges-juneberry_ecc_x4``)
     - no gap under the design rule manual's bound for its two edges

The ``-netlist`` targets and the clock gating check take the last netlist of
each level (routed, else placed, else synthesized). ``vt-mix`` prefers the
level's DEF. ``scan-shift`` needs the placed or routed netlists, because the
chains are stitched in the layout. ``CHECK_TOP_NETLIST``,
``CHECK_DECODER_NETLIST``, ``SCAN_TOP_NETLIST``, ``SCAN_DECODER_NETLIST``,
``VT_TOP_INPUT`` and ``VT_DECODER_INPUT`` select other files.

The simulations use the simulator's options from ``tools/tools.mk``:
``SIM_TOP`` names the root module, ``SIM_GATE_OPTIONS`` sets up a gate netlist
run on the kit's cell models without timing, and ``SIM_THREADS`` limits the
threads. A check stops with ``cannot run`` when ``SIM_TOP`` is not set.

Gate netlists
-------------

The kit models only its RVT cells, so the first netlist target writes copies
named for LVT and SLVT to ``build/checks/cells/``. These copies give every flop
20 ps from clock to output. Without it a flop behind a clock gate or a tree
buffer samples its neighbour's new value in the same time step, because the
cell models have no delay. The SRAMs are the project's behavioural models in
``macros/``.

Four-state reset
----------------

``checks/reset_x_tb.sv`` starts juneberry_ecc with every flop unknown and no
random initialization. The ``rst_n`` run holds ``rst_n`` low for 8 ``clk``
cycles and releases it with the streams idle. From the third ``clk`` edge to
400 cycles after the release, ``in_ready``, ``out_valid``, ``sts_valid`` and
``out_last`` are sampled on every falling edge. The ``trst_n`` run holds
``trst_n`` low for 8 ``tck`` cycles, releases it and reads IDCODE, and samples
``tdo_en``, and ``tdo`` whenever ``tdo_en`` is not low, on every rising edge of
``tck`` from the first one.

Each run holds the other reset asserted. We first left the TAP unreset in the
``rst_n`` run, and the synthesized netlist then showed ``in_ready`` unknown
after the release, because the unknown BIST request of the TAP reaches the BIST
controller through its synchronizer. The RTL hides this, since an ``if`` on an
unknown value takes its ``else`` branch.

The check was seen to fail on the design itself. ``out_last`` comes from
storage in the output buffer that has no reset, and both the RTL and the
synthesized netlists gave::

  reset_x FAIL: rst_n: 405 unknown values on 405 sampled edges, first out_last=x at 2.856 ns

A copy of the output buffer that resets ``out_last`` passed the ``rst_n`` run
on the RTL with 0 unknown values on 405 edges. The ``trst_n``
run passed on the RTL and on the synthesized netlists, with 0 unknown values on
53 edges and IDCODE read as ``1EC00001``.

Once ``out_last`` had its reset, the final netlists still gave one unknown
sample (``out_last=x at 2.856 ns``), where the RTL gave none. The trace of the
netlist run showed the cause. The synchronizer asserts the core reset after
the second edge, and the drain gate's registered enable captures it at the
third, having captured an unknown reset at the second. The ICG's latch therefore
holds an unknown enable at the third edge, the gated clock goes from 0 to x,
and the kit's flop model keeps ``out_last`` unknown until the gated edge at the
fourth. The RTL clears it one edge early, because an ``always_ff`` block runs
on a 0-to-x clock edge. The netlist is right: in silicon the gate may not
open at the third edge. ``out_valid`` was already masked by the
synchronizer's clocked output, and ``out_last`` is now masked the same way, so
both are known from the third edge.

Clock gating
------------

``checks/clock_gating.py`` follows the clock pin of every flop back through
buffers, inverters and ICG cells to a port. A flop counts as gated when an ICG
whose enable is not tied high lies on that path. A clock net driven by any
other cell, or by nothing, stops the check. The row decoder's flops are counted
once for each ``row_decoder`` instance of the top, and that count must equal
``ROW_DECODERS`` of ``juneberry_pkg``. The TAP's flops on ``tck`` are counted as
ungated.

On the synthesized netlists with four decoders it gave 97.80% of 37,237 flops
(6,965 of 7,033 at the top on ``clk``, 0 of 80 on ``tck``, 7,363 of 7,531 in
each decoder). A copy of the row decoder netlist with every ICG enable tied to
``1'b1`` gave ``clock_gating FAIL: 18.70% of 37237 flops``, and a wrong
``ROW_DECODERS`` stopped it with ``cannot run``.

Threshold mix
-------------

``checks/vt_mix.py`` counts the kit cells of each level by their suffix
(``_SL``, ``_L``, ``_R``) in a DEF or netlist, adds the row decoder's once for
each instance, and divides the SLVT count by the total. Tap, filler and decap
cells are left out, so the share is not diluted by cells without a function.
The design is LVT only, and the check gave 0.00% of 290,987 cells on the
synthesized netlists. A copy of the row decoder netlist with every ``_L`` cell
renamed ``_SL`` gave ``vt_mix FAIL: 88.30% SLVT of 290987 standard cells``.

SRAM idle
---------

``checks/sram_idle_tb.sv`` binds a probe into every ``fakeram_256x64``,
``fakeram7_64x256`` and ``fakeregfile_64x64``, so the same testbench runs on the
RTL and on the netlists. It resets the core, sends the configuration packet of
``tests/cases/idle``, takes its status word (configuration accepted), waits 200
cycles and then watches 5,000 cycles. Every rising or unknown edge on a macro
clock pin and every falling-edge sample with ``ce_in``, ``ren_in`` or
``wen_in`` not at 0 is counted. The number of probes must equal ``SRAMS`` of
``juneberry_pkg``, and the TAP is held in reset so that no BIST run starts.

The RTL and the synthesized netlists passed with 0 clock edges and 0 enabled
samples on 22 SRAMs. A copy of ``sram_256x64`` whose gate enable register was
tied to 1 gave 50,010 clock edges, and a copy with the macro's ``ce_in`` tied
to 1 gave 50,000 enabled samples. Note that the probe sees the macro pins only,
so a wrapper gate that is stuck open behind a closed unit gate is not found (a
copy of ``rf_64x64`` with its gate forced on passed, because the row decoder's
entry gate was closed).

Scan shift
----------

``checks/scan_chains.py`` walks each chain from ``scan_in[i]`` through buffers,
inverters, scan flops and the row decoder pins to ``scan_out[i]``. It fails on
a chain that forks, ends at another port or passes a flop twice, and on a scan
flop that no chain reaches. Every ASAP7 scan flop gives ``QN``, the inverse of
``SI`` in shift, so a chain inverts once per flop and once per inverter. The
walk gives each chain's latency in ``clk`` cycles (a falling-edge flop takes
half a cycle) and its inversion, and writes them as plusargs for
``checks/scan_shift_tb.sv``.

``make scan-chains`` runs the walk alone, in CI after the flow. It also fails
when a chain holds more than 5% above or below the mean length of the 16
chains, because the longest chain sets the shift cycles of every pattern. On
the final netlists of R18 and R20, with three chains a decoder, it failed on
every chain (``scan_chains FAIL: chain 12 holds 3351 flops, +99.6% from the
mean of 1678.7``, and 675 or 676 flops, -59.8%, on the top's ten).

The testbench sets ``test_mode`` and ``scan_en`` to 1 with a 10 ns clock,
changes ``scan_in`` 1 ns after each falling edge and samples ``scan_out`` 1 ns
before each rising edge. It shifts the longest chain's length plus 256 cycles
of a seeded random stream and compares 256 bits at the end of every chain.

On the stitched placed netlists with four decoders, the 4 top chains held 1,773
and 1,774 flops and the 12 decoder chains 2,510 and 2,511, and all 16 chains
passed. A copy of the row decoder netlist with the ``SE`` pin of its entry clock
gate tied to 0 gave ``scan_shift FAIL: 12 of 16 chains``, every bit unknown, and
a latency one cycle short on chain 5 gave 126 of 256 bits wrong.

Results on the layouts of record
--------------------------------

The five checks above ran again on the final netlists and DEFs of both levels,
with two row decoders: the row decoder of run R26 and the top of run R27
(``runs/grid_rules.rst``). The figures in the sections above come from
earlier netlists and stay as the record of how each check was seen to fail.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``clock-gating``
     - PASS, 97.55% of 26,941 flops (6,687 of 6,755 at the top on ``clk``, 0 of
       80 on ``tck``, 9,797 of 10,053 in each row decoder)
   * - ``vt-mix``
     - PASS, 7.06% SLVT among 198,352 standard cells, all of them in the row
       decoders, whose ECO stage put 7,006 cells on SLVT
   * - ``scan-shift``
     - PASS, 256 bits through each of the 16 chains, longest 1,689 cycles
   * - ``scan-chains``
     - PASS, 16 chains of 1,675 to 1,689 flops, mean 1,678.7
   * - ``sram-idle``, ``sram-idle-netlist``
     - PASS on both, 0 clock edges and 0 enabled samples on 16 SRAMs over 5,000
       idle cycles
   * - ``reset-x``, ``reset-x-netlist``
     - PASS on the RTL and on the final netlists, 0 unknown values on 405 edges
       (``rst_n``) and 53 edges (``trst_n``), IDCODE read as ``1EC00001``
   * - ``mbist-netlist``
     - PASS, ``+test=mbist +seed=10`` in 22,737 cycles

Flat timing
-----------

The sign-off command times each level alone, the top with the row decoder as
its timing view. ``make flat-timing`` times the two levels together.
``checks/flat_timing.tcl`` runs in the router for one mode and one corner a
session. It reads the kit's Liberty and the SRAMs' typical views, the final
netlists of both levels linked flat (``row_decoder`` comes from its netlist,
not its timing view), the top's SPEF, and the row decoder's SPEF once for each
instance with ``read_spef -path``. It then reads the mode's constraints
(``constraints/juneberry_ecc_<mode>.sdc``) and propagates every clock. We run
one corner a session because a session with several corners mixes them in the
clock arrivals. SS uses the kit's SS Liberty and FF uses FF. The kit has one set
of extraction rules, so both corners read the same SPEF.

The session sets ``clock_tree_built`` before it reads the constraints, so that
the port budgets count from the mean arrival of the built tree. The top's
constraints put the 10% derate on ``fakeram_256x64`` only, so the session also
derates ``fakeram7_64x256`` and ``fakeregfile_64x64`` by 10%, as the row
decoder's own constraints do. Without this, a path from the tree memory of
instance 0 had 20.27 ps of setup slack at SS in the flat design. With it, the
slack was 9.37 ps, against 9.39 ps for the row decoder alone. Recovery, removal
and clock gating checks are on.

For every mode and corner, the check also times each level alone in the same
way. The row decoder gets its own constraints and SPEF, and the top gets its
SPEF and the row decoder's timing view from ``build/row_decoder/handoff/``.
These 18 sessions took 5 to 6.5 minutes on one core, beside other jobs. A flat session takes
about 35 seconds.

The check fails when:

- any mode and corner has negative setup or hold slack, unless
  ``signoff/pending`` lists the item (see below)
- a pending row of this check matches no failing item
- a session stops before its end, or a cell other than the tap cells has no
  timing view
- a warning or error is printed while the parasitics are read, or while the
  constraints are read, for example a name that matches nothing (``STA-0366``).
  The timer's notes on nets without parasitics are left to the next rule
- the flat session reads no SPEF, or reads it for fewer instances than
  ``ROW_DECODERS``
- a driver is unannotated, or only partly annotated, that the same level alone
  has annotated
- ``check_setup`` reports something in the flat design that neither level has
  alone (unconstrained endpoints, missing port delays, loops, unclocked
  registers). A register behind a row decoder pin that the top alone leaves
  unconstrained counts as the top's finding.

The port budgets count from the mean clock arrival at the registers. In the
flat design that mean also takes in the row decoders' flops, which the top's
own sign-off leaves inside the macro, so it came about 40 ps later (442.8
against 393.2 ps at SS on an earlier layout) and the output ports' hold read 10.9 ps short where the top
alone met it. The flat sessions therefore judge no path from or to a top port.
The top's own session judges those against the top's mean arrival, and the
summary prints them as ``ports``. Outside test the scan port gates hold the
tiles' ``scan_in`` pins at 0, and the timer's note on those tied pins
(``STA-3793``) is the one message that the constraints may give.

Results
~~~~~~~

The figures come from the final netlists and SPEF of both levels
(``build/row_decoder/final/``, ``build/juneberry_ecc/final/``) of runs R26 and
R27 (``runs/grid_rules.rst``), with two row decoders. Paths through the SRAMs
rest on their typical-only views with the 10% derate, so those figures are
estimates. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - ports (top alone), setup and hold
     - worst setup path
   * - func, mbist
     - SS
     - +3.71
     - +28.27
     - +93.92, +53.33
     - inside row decoder 1, partial-sum SRAM read data to a leaf register (an
       estimate)
   * - func, mbist
     - FF
     - +303.81
     - +8.07
     - +271.32, +20.75
     - the same in row decoder 0
   * - shift
     - SS
     - +805.16
     - +28.27
     - +3,668.66, +53.33
     - ``u_jtag_tap.mbist_request`` to the request synchronizer
   * - shift
     - FF
     - +879.23
     - +8.07
     - +4,268.93, +20.75
     - the BIST result to ``u_jtag_tap.result_held``

TNS is 0 everywhere. The worst hold path at SS is a scan shift path inside
row decoder 1 (``SI`` pin), and at FF a scan shift path at the top into the
BIST collar of input buffer SRAM 7. The worst setup path is the row decoder's
own, with the slack that the row decoder alone gives in the flow (+3.71 ps).
Across the tile boundary the top against the row decoder's view gave, in func
and mbist, +159.69 ps of setup at SS and +57.38 ps of hold at FF into the
tiles and +150.13 and +106.07 ps out of them; in shift the hold at the tiles'
scan inputs is +25.74 ps at FF against the view. The comparison of those
boundary figures with the flat design, path by path, was made on earlier
layouts and not repeated on R27.

The first run of the check, on the layouts before the fixes of DR18 and DR19,
failed on ``rst_n`` to ``in_ready`` in shift (-457.87 ps at SS). The next,
with the scan ports gated by ``scan_en``, failed on ``scan_en`` to
``scan_out[1]`` in shift (-1,582.51 ps at SS) and on the output ports' hold
against the flat mean arrival (-10.92 ps at SS), which led to the rule above.

Not covered: pulse width, crosstalk (coupling capacitance counts as ground),
and a fresh extraction, since the check reads the flow's SPEF.

Seen to fail
~~~~~~~~~~~~

Each bad input was given through the variables below, on the layouts of the
first run, with a copy of ``signoff/pending`` that lists the shift items of
that run.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the func constraints with 30 ps of hold uncertainty in place of 8
     - ``hold/func/slow: -6.81 ps`` and ``hold/func/fast: -15.60 ps``
   * - the func constraints with ``sts_readyy`` for ``sts_ready``
     - ``[WARNING STA-0366] port 'sts_readyy' not found`` in the flat and top
       sessions of func at both corners
   * - the row decoder netlist with one hold buffer removed
     - ``hold/func/slow: -0.55 ps``, and 4 messages while the parasitics were
       read
   * - a pending row that matches nothing
     - ``pending row flat_timing/hold/func/fast lists nothing that fails``
   * - a row decoder SPEF that does not exist
     - ``flat_timing FAIL: cannot run: ... is missing``
   * - the placed netlists (``FLAT_STAGE=place``)
     - ``no parasitics read`` in each flat session

A pending row of this check has the key ``flat_timing``, or
``flat_timing/CHECK/MODE/CORNER`` (``ports/CHECK/MODE/CORNER`` for the port
paths) with ``*`` allowed.

Running
~~~~~~~

.. code-block:: sh

   make flat-timing CPUS=12 THREADS=1
   make -j 6 flat-timing CPUS=8-13 THREADS=1

The summary goes to ``build/checks/flat_timing/summary.txt``, and each session
keeps its log, results, ``check_setup`` report and worst paths in
``build/checks/flat_timing/<role>_<mode>_<corner>/``.

Power at three loads
--------------------

``make power`` measures the standard-cell power of both levels together at
full, quarter and idle load, and passes when idle is at most 15% and quarter
load at most 40% of the full-load figure. Each load comes from the testbench's
own run (``workload``, ``quarter`` and ``idle``, with the plusargs and seeds of
``design.json``). The check reads the final netlist and SPEF of each level
(``build/<level>/final/``), the kit's typical Liberty of every threshold in
``ASAP7_VTS`` and the typical Liberty of the three SRAMs.

For each load the check takes these steps:

- The run on the RTL gives the window from the ``FIGURE`` lines it prints.
- The same run on the final netlists, the top's netlist with the row decoder's
  as its ``row_decoder`` module, the kit cell models of
  ``build/checks/cells/`` and the SRAM models in ``macros/``. The simulator
  records the toggle count and the time at 0, 1 and X of every net of the
  design as SAIF, from the start of the window to the end of the run.
  ``checks/power_window.sv`` is bound into the testbench to end the workload
  run at its window.
- ``checks/power_activity.py`` gives the activity of each net to every cell pin
  on it. The simulator names the nets of the netlists but no pin inside a kit
  cell model, and the router matches SAIF names to pins.
- One router session reads the Liberty, links both netlists as one
  hierarchy, reads the top's SPEF and the row decoder's for each instance
  (``read_spef -path``), the functional SDC and the pin activity
  (``read_saif -scope tb_juneberry_ecc/dut``), and reports the power.
- ``checks/power.py`` takes the standard-cell power as the total less the 16
  SRAM instances, and prints the verdict.

The netlist run must keep the RTL's timing, or its window would lie elsewhere.
The quarter and idle runs must pass and print the RTL's ``FIGURE`` lines, and
the workload's first decoded status word must be taken at the RTL's time.

Windows
~~~~~~~

.. list-table::
   :header-rows: 1

   * - load
     - run
     - window
     - length
   * - full
     - ``workload``
     - from the cycle in which the second codeword's header is taken to the
       first decoded status word, so the whole decode of the first codeword
     - 109.1 us
   * - quarter
     - ``quarter``
     - ``quarter_start_ns`` to the end of the run: one codeword sent, decoded
       and drained, then three decode times with nothing in flight
     - 443.1 us
   * - idle
     - ``idle``
     - ``idle_start_ns`` to the end of the run, configured with no codeword in
       flight
     - 19.1 us

The quarter and idle runs end 100 cycles after their own window, in the same
state, so the activity runs to the end of the run and the testbench's verdict
is kept.

The testbench's own power window of the workload is the decode of the second
codeword. We take the first codeword's decode instead, because recording slows
the simulator about tenfold and one decode takes about 25 minutes to record.
A run to the end of the second decode would take twice that. Both windows are
one whole decode with the decoder never idle. They differ only at their edges,
where the second codeword's 1,025 input beats fall in ours and the first
codeword's 256 output beats in the testbench's. On the RTL the design toggled
3,680 times per ns in our window and 3,671 times in the testbench's, 0.3%
apart.

The check cannot run, and fails, on a missing netlist, SPEF, Liberty or SDC
file, a ``design.json`` without exactly one run of each load, a run that fails
or whose timing differs from the RTL's, a netlist net that the simulation does
not name, a cell name that holds a ``/``, activity on fewer than 95% of the
pins, activity that spans more than 1% beyond its window or less than it, a
logic cell without a Liberty view, a net with a load and no parasitics, or a
macro power group that is not the SRAMs' sum.

Results
~~~~~~~

The final netlists of ``juneberry_ecc`` (sha256 ``c0b304b22f17``) and
``row_decoder`` (``5efd0d73b4c7``), with their SPEF (``e7ad4f871506`` and
``3911087028a6``), gave the figures below. These are the layouts of runs R27
and R26 (``runs/grid_rules.rst``).

.. list-table::
   :header-rows: 1

   * - load
     - total (mW)
     - standard cells (mW)
     - SRAMs (mW, estimate)
     - standard cells against full load
   * - full
     - 55.33
     - 26.02
     - 29.31
     - 100%
   * - quarter
     - 16.96
     - 8.18
     - 8.78
     - 31.5%
   * - idle
     - 4.15
     - 2.09
     - 2.06
     - 8.0%

::

  power PASS: standard cells at idle 8.0% and at quarter load 31.5% of full load (26.02 mW), limits 15% and 40%

Every run gave activity to every pin. The SRAM figures and totals are
estimates, because
they rest on the kit's typical-only fakeram Liberty. Note that the simulation
has no cell delays, so glitches are not counted. They add mostly to the busy
logic, so the idle and quarter shares are, if anything, on the high side.

The netlist run of the workload took 25 minutes and that of the quarter run
65 minutes, most of it in the three idle decode times, which the simulator
records far more slowly after a decode than in the idle run. The idle run and
each router session take under a minute. One run at a time on two CPUs, the
whole check took 94 minutes. ``POWER_JOBS`` (2 by default) sets how many runs
go side by side, each on two threads, so the default needs four CPUs and its
time is set by the quarter run.

Files
~~~~~

Each load keeps its files in ``build/checks/power/<load>/``: the RTL and
netlist logs, ``nets.saif`` as the simulator wrote it, ``activity.saif`` per
pin, the router's ``session.log`` and ``groups.json``. The full-load activity
for other tools is ``build/checks/power/workload/activity.saif``.
``build/checks/power/summary.tsv`` holds one line of figures per load.

``build/checks/power/full_instances.tsv``, which the IR map reads, has a
header line (``instance``, ``power_w``) and one tab-separated line for each
leaf instance of the full-load run, SRAMs and tap cells included. An instance
is named by its path from the top, with a ``/`` between a row decoder
instance and the cell inside it, and without the escapes of the netlists
(``g_row_decoder[0].u_row_decoder/u_tree_memory.u_macro``). Its power is the
total in W at the typical corner. The lines add up to the full-load total.

Failures seen
~~~~~~~~~~~~~

The check was run on a bad input: a copy of the row decoder netlist above in
which ``u_entry_gate.u_cell`` has ``ENA`` tied to ``1'b1``, so that the
decoder's entry registers are clocked in every cycle. With
``POWER_DECODER_NETLIST`` set to that copy, it failed as it should::

  power: idle (idle run, 398.4 to 19533.6 ns): total 8.70 mW, standard cells 6.64 mW, SRAMs 2.06 mW (estimate), activity on 100.0% of 793595 pins
  power FAIL: standard cells at idle 25.3% and at quarter load 47.7% of full load (26.26 mW), limits 15% and 40%

That run took 119 minutes on a loaded machine.

Memory BIST on the final netlists
---------------------------------

``make mbist-netlist`` runs the testbench's ``mbist`` run (``+test=mbist
+seed=10``) on the final netlists of both levels together, with the same
cell and SRAM models as the power runs. It passes when the simulator exits 0
and the last ``BENCH`` line is ``BENCH PASS``. Sign-off's own netlist runs take
one level at a time with the other as RTL, so this is the only run in which
the BIST controller at the top reaches the row decoders' collars through
their netlist.

On the final netlists above it printed::

  mbist_netlist PASS: +test=mbist +seed=10 +period_ns=0.952 on build/row_decoder/final/row_decoder.v and build/juneberry_ecc/final/juneberry_ecc.v, 12464 cycles

in 22 seconds on two threads. A copy of the top netlist in which the ``D``
pin of ``u_input_buffer.g_sram[3].u_sram.expected``, the register that holds
the collar's expected read value, is tied to ``1'b1`` gave::

  mbist_netlist FAIL: BENCH FAIL: BIST result 2, expected 1 (test mbist, cycle 4947, 4710.0 ns)

with ``MBIST_STATUS`` reading ``20000008``, the fail flag of that SRAM.

Running
~~~~~~~

.. code-block:: sh

   make power CPUS=0-3
   make mbist-netlist

``POWER_TOP_NETLIST``, ``POWER_DECODER_NETLIST``, ``POWER_TOP_SPEF``,
``POWER_DECODER_SPEF``, ``MBIST_TOP_NETLIST`` and ``MBIST_DECODER_NETLIST``
select other files.

Static drop map
---------------

``make ir-map`` computes the static drop on VDD and VSS at 1.25 times full-load
power, at both levels, with the grid analysis of the router
(``analyze_power_grid``). ``checks/ir_map.tcl`` runs three sessions of the
router: one lists the row decoder's SRAMs, one analyses the top and one
analyses each row decoder instance. ``checks/ir_map.py`` reads the voltage files
that they write (one line for each instance pin), prints the figures and the
verdict, and draws the map. It takes the last database of each level (final,
else placed) and the bump file of the top's floorplan. ``IR_TOP_DB``,
``IR_DECODER_DB``, ``IR_BUMPS`` and ``IR_POWER`` select other files.

Every instance is given its power, so that nothing falls back to a figure that
the router computes:

- kit cells take 1.25 times their figure in
  ``build/checks/power/full_instances.tsv``, which the full-load power run
  writes (instance and watts, tab-separated, after a header line, with the
  cells of a row decoder named ``<instance>/<cell>``)
- every SRAM is enabled and takes 1.25 times the specification's figure, 1.5 mW
  for a 256x64, 2.5 mW for a 64x256 and 1.0 mW for a 64x64, in place of the
  power file's figure
- at the top, each row decoder takes 1.25 times the sum of its own cells and
  its three SRAMs
- fill, decap and tap cells take the power file's figure where it lists them,
  else none.

A logic cell that the power file does not list, an entry that names no instance
of the database, and a macro that is neither an SRAM nor a row decoder stop the
check with ``cannot run``, because the file then belongs to another netlist.

Sources and levels
~~~~~~~~~~~~~~~~~~

The top is fed at the points that the floorplan writes into ``bumps.toml``, six
on the two M9 straps under each 16 um pad. Each point is a source as wide as
its strap, at the supply voltage. A row decoder is analysed once for each
instance at the top, with that instance's own cell powers, and is fed at the
vias by which the top's M7 straps reach its M6 pins (273 for each rail). The
vias are taken from the top database and mirrored with the instance, so the two
instances are fed at different points. A source point that does not lie on a
strap of its own net stops the check.

Feeding at the vias matters. With the same powers, sources over the whole M6
pins gave 2.66 mV on VDD inside the row decoder, against 3.46 mV from the vias.

For each rail the check adds the top's worst drop, over every instance pin
including the row decoders, to the worst drop inside any row decoder. It passes
when that sum is at most 3% of the supply. The top's voltage file gives one
entry for each row decoder, the worst of its pin nodes: with a single source at
the east end of the die and power in ``g_row_decoder[0]`` alone, that entry
(214.9 mV) equalled the worst node of the whole grid. The sum therefore bounds
the drop at every cell of a row decoder. The top's drop at each row decoder's
pins and the drop inside each instance are printed as well.

The drop is taken against the slow corner's supply of 0.63 V, the
specification's operating point, where a given power draws the most current and
3% is the smallest margin (18.9 mV). The slow corner's Liberty is read before the
layer resistances, because it sets their unit. Without it the grid came out a
thousand times too good. M8 and M9 take the resistance of the kit's extraction
rules, since the platform gives them none.

Results
~~~~~~~

On the final databases of R27 and R26, with the power file of the full-load
run above, the check gave:

.. list-table::
   :header-rows: 1

   * - rail
     - top (mV)
     - top at the row decoder pins (mV)
     - inside a row decoder (mV)
     - sum (mV)
     - sum (% of 0.63 V)
   * - VDD
     - 9.55
     - 3.62, 3.93
     - 2.87, 2.84
     - 12.42
     - 1.97
   * - VSS
     - 7.62
     - 4.21, 4.33
     - 2.52, 2.55
     - 10.17
     - 1.61

::

  ir_map PASS: VDD 12.42 mV (1.97%), VSS 10.17 mV (1.61%) of 0.63 V, top plus row decoder at 1.25 x full load, against 3%; centre of the die VDD 9.55 mV, VSS 7.62 mV

The power at 1.25 times was 62.52 mW in all, of which 20.6 and 20.5 mW in
the row decoders. The worst points are at the top a clock wire at
(284.3, 129.9) on VDD and (284.3, 129.6) on VSS, in the middle of the die,
and inside the row decoder clock buffers, a leaf buffer at (117.9, 91.5) on
VDD and one at (27.0, 118.8) on VSS. The SRAM figures are the
specification's, and the SRAMs' share of the drop is an estimate. Inside the
row decoder the drop is 2.87 mV at 1.25 times, or 2.30 mV at full load, which
is 0.33% of 0.7 V and so above the row decoder's 0.3% share. Sign-off read
1.54 mV (0.220%) on the same database: this check draws its current at 0.63 V, where a given power needs
11% more, and feeds the tile at the top's vias rather than over its whole M6
pins. The sum of both levels is what this check judges, and it passes.

Earlier, on the frozen layout of commit 0add35a, the check could not run,
because its power file came from other netlists, and on a stand-in power file
(every net at an activity of 0.2, before the dense SRAM straps) it gave sums
of 8.48 mV (VDD) and 8.71 mV (VSS).

The check was seen to fail on bad inputs, each on the final databases with the
stand-in:

- the cell powers ten times over (SRAMs unchanged) gave
  ``ir_map FAIL: VDD 52.52 mV (8.34%), VSS 53.49 mV (8.49%) of 0.63 V``
- the first VDD source moved 3 um off its strap stopped the top session with
  ``source point (25.080, 11.500) of VDD is not on a M9 strap of VDD``
- a missing power file gave ``ir_map FAIL: cannot run: ... is missing``.

Feeding each bump at one point instead of six raised the sums to 11.49 mV and
11.93 mV, which still pass.

Map
~~~

``make ir-map-picture`` draws ``doc/ir_map.png`` from the last ``ir-map`` run
with KLayout's Python module. The upper panels show the whole die, VDD and VSS,
on a scale from 0 to 18.9 mV. Inside each row decoder they show its own drop
added to the top's drop at its pins. The lower panels show the row decoder
alone on its own scale, for the instance with the larger drop. Each bin of 1 um
shows its worst instance pin, each SRAM is filled with its own entry, and the
sources are marked in red.

The committed map was drawn from the final databases of R27 and R26 with the
full-load power file above. Its SRAM figures are the specification's, so the
drop at the SRAMs is an estimate.

.. image:: ir_map.png
   :width: 100%

Short-edge spacing
------------------

The kit's design rule manual sets the gap between two edges of M1, M2 or M3 by
the lengths of both edges: 18 nm between two sides (edges over 36 nm, S.1),
25 nm from a tip (36 nm or less) to a side (S.2), 27 nm between two tips of 24
to 36 nm (S.3) and 31 nm where a tip is under 24 nm (S.4, S.5). M8 and M9 have
the same kind of rules with 80 nm as the bound between tips and sides: 40,
43 and 46 nm (S.1 to S.3), and 60 nm from an edge of 60 to 80 nm (S.4).

The KLayout deck that sign-off runs finds the pairs of edges under each bound
and then drops every pair that touches an edge of the other class, or keeps a
pair by the length of the part that faces the other edge. A tip's ends are the
corners of two long sides, so on M1 to M3 the deck reports no tip-to-side or
tip-to-tip gap at all, and no side-to-side gap that runs up to a wire's end.
Sign-off also runs the deck on a draw of the die's 10 um windows, a fifth of
them on a large die.

``checks/short_edges.py`` reads the level's hand-off GDS flat with KLayout's
Python module, merges each layer, classes every edge by its whole length, and
measures each pair of classes that a rule names with the projection metric
(the part of each edge that faces the other). M1 is the cells' own layer, and
the kit's cells break S.2 and S.4 among themselves and where they abut, so on
M1 a pair counts only where one of its edges lies on metal drawn by the
layout itself: the top cell's shapes and its vias, that is the rails and the
vias onto the cells' pins. The row decoder ends at M6 and is measured on M1 to
M3. Every gap under its bound goes to ``build/LEVEL/checks/short_edges.txt``
with its place, and the check fails on any of them, on a GDS without the top
cell or without drawing on a layer it measures.

``make short-edges-cases`` is the check's bad input.
``tests/cases/short_edges/make_cases.py`` writes a GDS with eleven gaps just
under the bounds of ten rules and three legal ones, two of them exactly at
their bound, with the list of rules that the check must report. The target passes only when the check fails
on that GDS and reports exactly those gaps, and CI runs it. On the same GDS the
kit's deck reported none of the M1 to M3 gaps and the M8 tip-to-side gap only
under other rules (S.4 and S.8).

On R21 and D4, the layouts before the grid's via pad repair
(``doc/floorplan.rst``, Grid repairs), the check reported 1,886 and 9,170
M3.S.2 gaps of 19 to 23 nm, each at the end of a via pad, the derivative's
tiles included. On the layouts of record (``runs/grid_rules.rst``) every level
passes:

.. code-block:: text

   SHORT EDGES PASS: no gap under its bound on M1,M2,M3, the whole die measured          (row decoder R26)
   SHORT EDGES PASS: no gap under its bound on M1,M2,M3,M8,M9, the whole die measured    (1.0, R27)
   SHORT EDGES PASS: no gap under its bound on M1,M2,M3,M8,M9, the whole die measured    (derivative, D5)

The check measures only the rules named above. The deck's other rules on the
die outside sign-off's windows are not run by it (``runs/grid_rules.rst``
gives a whole-die run of the deck's M4 to M9 rules on D5).

Running
-------

.. code-block:: sh

   make reset-x reset-x-netlist sram-idle sram-idle-netlist
   make clock-gating vt-mix
   make scan-shift
   make short-edges-row_decoder short-edges-juneberry_ecc short-edges-cases

Logs go to ``build/checks/<check>/``. ``CPUS`` pins a run as for the other
targets.

Checks of the derivative
------------------------

Every check reads one top and the row decoder beneath it. ``CHECK_LEVEL``
selects the top, ``juneberry_ecc`` by default or the level given by ``LEVEL``
when that is a top, and each top keeps its results in
``build/checks/TOP/``. The level's design file gives the defines, which go to
every simulation as a source file ahead of the RTL, and the counts of row
decoders and scan chains. ``make own-checks-x4`` runs the derivative's list,
which adds ``mbist-fault``:

.. code-block:: sh

   make own-checks-x4 CPUS=6-14 THREADS=3 POWER_JOBS=3
   make ir-map-picture CHECK_LEVEL=juneberry_ecc_x4

``mbist-fault`` runs the testbench's ``mbist`` run on the final netlists with
a stuck bit planted in the tree memory of the last tile, an outer one
(``MBIST_FAULT_TILE``). The SRAM models take ``+sram_stuck=PATH`` with the word,
bit and value, and hold that bit in every instance whose path ends in PATH.
The check passes only when the BIST reports FAIL with that tile's flag alone.
The IR map also gives the top's worst drop in the stretch of the die between
the inner tiles, where the top's logic stands.

On the final netlists of D5 (``runs/grid_rules.rst``) the checks printed:

.. code-block:: text

   FLOORPLAN CHECK PASSED (juneberry_ecc_x4, place)
   SHORT EDGES PASS: no gap under its bound on M1,M2,M3,M8,M9, the whole die measured
   reset_x PASS: rst_n: 0 unknown values on 405 sampled edges
   reset_x PASS: trst_n: 0 unknown values on 53 sampled edges
   sram_idle PASS: 0 clock edges and 0 enabled samples on 22 SRAMs over 5000 idle cycles
   clock_gating PASS: 97.53% of 47416 flops behind a clock gate (at least 95%)
   vt_mix PASS: 7.84% SLVT of 357374 standard cells, 4 row decoders counted (at most 32%)
   scan_chains PASS: 28 chains within 5% of the mean
   scan_shift PASS: 256 bits through each of 28 chains, longest 1691 cycles
   flat_timing PASS: worst setup +3.71 ps (setup/func/slow), worst hold +9.30 ps (hold/func/fast) in 6 runs
   power PASS: standard cells at idle 6.8% and at quarter load 30.2% of full load (49.95 mW), limits 15% and 40%
   ir_map PASS: VDD 9.68 mV (1.54%), VSS 7.86 mV (1.25%) of 0.63 V, top plus row decoder at 1.25 x full load, against 3%; centre of the die VDD 6.79 mV, VSS 5.29 mV
   mbist_netlist PASS: +test=mbist +seed=10 +period_ns=0.952 on build/row_decoder/final/row_decoder.v and build/juneberry_ecc_x4/final/juneberry_ecc_x4.v, 22737 cycles
   mbist_fault PASS: MBIST_STATUS 20080000, result FAIL with flag 19 alone, for the stuck bit in g_row_decoder[3].u_row_decoder.u_tree_memory.u_macro

On D3 the same plusargs on the plain ``mbist-netlist`` check made it fail, as
they should:

.. code-block:: text

   mbist_netlist FAIL: BENCH FAIL: BIST result 2, expected 1 (test mbist, cycle 4947, 4710.0 ns)

A fault in the other outer tile gave flag 10 alone, and the fault check itself
failed on a fault in another memory of the tile (flag 20 where 19 was
expected), on a path that matched no instance, and on a bit outside the word.
The IR map ran while the quarter-load power run was still going, from the
full-load instance powers that the power check writes from the workload run
alone. The power check then rewrote the same file.

The derivative's worst flat setup, +3.71 ps at SS, runs from the read data
of a tile's partial-sum SRAM to a register in that tile, so it rests on the
SRAM's typical-only view and is an estimate. Its worst flat hold, +9.30 ps at
FF, is a scan shift path between two bus registers at the top, and its ports
have at least +19.74 ps at FF against the top alone. The activity of the
power runs covered 100% of the pins. The check passes from 95%, so up to 5%
of the pins can go without a simulated net.

On 1.0's final netlists of R27 every check of 1.0's list passed with the
figures given in the sections above. ``mbist-fault`` is not in that list; on
the earlier netlists of R25 it gave ``MBIST_STATUS 20002000``, flag 13 alone
(tile 1), and it was not run on R27.
