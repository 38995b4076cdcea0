Project checks
==============

The sign-off command does not measure every target of the specification. We
cover the rest with five short checks in ``checks/``. Each one is a make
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

Running
-------

.. code-block:: sh

   make reset-x reset-x-netlist sram-idle sram-idle-netlist
   make clock-gating vt-mix
   make scan-shift

Logs go to ``build/checks/<check>/``. ``CPUS`` pins a run as for the other
targets.
