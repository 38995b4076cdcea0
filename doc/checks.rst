Project checks
==============

The sign-off command does not measure every target of the specification. We
cover the rest with short checks in ``checks/``. Each one is a make
target (``checks/checks.mk``), reads both levels whatever ``LEVEL`` is, prints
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

The testbench sets ``test_mode`` and ``scan_en`` to 1 with a 10 ns clock,
changes ``scan_in`` 1 ns after each falling edge and samples ``scan_out`` 1 ns
before each rising edge. It shifts the longest chain's length plus 256 cycles
of a seeded random stream and compares 256 bits at the end of every chain.

On the stitched placed netlists with four decoders, the 4 top chains held 1,773
and 1,774 flops and the 12 decoder chains 2,510 and 2,511, and all 16 chains
passed. A copy of the row decoder netlist with the ``SE`` pin of its entry clock
gate tied to 0 gave ``scan_shift FAIL: 12 of 16 chains``, every bit unknown, and
a latency one cycle short on chain 5 gave 126 of 256 bits wrong.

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
own sign-off leaves inside the macro, so it came 50 ps later (442.8 against
393.2 ps at SS) and the output ports' hold read 10.9 ps short where the top
alone met it. The flat sessions therefore judge no path from or to a top port.
The top's own session judges those against the top's mean arrival, and the
summary prints them as ``ports``. Outside test the scan port gates hold the
tiles' ``scan_in`` pins at 0, and the timer's note on those tied pins
(``STA-3793``) is the one message that the constraints may give.

Results
~~~~~~~

The figures come from the final netlists and SPEF of both levels
(``build/row_decoder/final/``, ``build/juneberry_ecc/final/``) at commit
e05556f, with two row decoders. Paths through the SRAMs rest on their
typical-only views with the 10% derate, so those figures are estimates. Slack
is in ps.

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
     - +3.61
     - +25.63
     - +113.96, +49.62
     - inside row decoder 0, tree memory read to ``frozen_values``
   * - func, mbist
     - FF
     - +299.83
     - +9.36
     - +286.69, +24.40
     - inside row decoder 0
   * - shift
     - SS
     - +799.17
     - +25.63
     - +3,270.01, +49.62
     - ``u_jtag_tap.mbist_request`` to the request synchronizer
   * - shift
     - FF
     - +873.14
     - +9.36
     - 
     - as at SS

TNS is 0 everywhere. Register-to-register paths inside the row decoder gave
the same slack flat as alone to within 0.01 ps in every mode, and across the
tile boundary the flat design and the top against the row decoder's view
agreed to within 0.7 ps in func and mbist. The whole check took 15 minutes on
one core beside other jobs.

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

Running
-------

.. code-block:: sh

   make reset-x reset-x-netlist sram-idle sram-idle-netlist
   make clock-gating vt-mix
   make scan-shift

Logs go to ``build/checks/<check>/``. ``CPUS`` pins a run as for the other
targets.
