Test access and memory BIST
===========================

Memory BIST is started and read through the IEEE 1149.1 TAP. The TAP runs on
``tck`` and the BIST controller on ``clk``, and the two meet only in a level
handshake through ``sync_2ff``. The controller runs March C- over a broadcast
bus, and a collar in every SRAM wrapper applies the operations to its own
macro and keeps a sticky fail flag. The instruction codes, the MBIST_STATUS
layout, the fail flag numbering and the reset rules seen at the pins are in the
interface note. This note covers how the blocks behind them work.

TAP
---

``jtag_tap`` holds the 16-state TAP controller, a 4-bit instruction register,
a 32-bit data shift register shared by all data registers, and the handshake
with the BIST controller.

- TMS and TDI are sampled on the rising edge of ``tck``. TDO and ``tdo_en``
  come from flops on the falling edge, and ``tdo_en`` is high only in Shift-IR
  and Shift-DR.
- IDCODE and MBIST_STATUS shift 32 bits. BYPASS, MBIST_START and every unused
  code shift one bit, which captures 0.
- The instruction and the MBIST_START bit are taken on the rising edge that
  leaves Update-IR or Update-DR. 1149.1 takes them on the falling edge half a
  period earlier, but only later states use them, so no sequence at the pins
  can tell the difference.
- An MBIST_START update with 1 while a request is pending is ignored. Status
  bit 31 is high from that update until the answer has been taken.

We added a ``test_mode`` input to ``jtag_tap`` for its reset synchronizer,
which the integration ties to the top's ``test_mode`` pin.

The TAP reset
~~~~~~~~~~~~~

1149.1 requires ``trst_n`` to reset the TAP without a ``tck`` edge, so the TAP
uses ``reset_sync`` with ``ASYNC_ASSERT`` set. Its two flops are cleared
asynchronously by ``trst_n`` and release on the second rising edge of ``tck``
after ``trst_n`` rises. Every TAP flop but the acknowledge synchronizer, the
falling-edge TDO flops included, is reset asynchronously by that output, so
``tdo_en`` falls as soon as ``trst_n`` does. The TAP stays in Test-Logic-Reset for the first two rising edges of
``tck`` after ``trst_n`` rises, whatever TMS is. A host that holds TMS high, or
clocks a few cycles of Run-Test/Idle after a reset, sees no effect of this.

BIST handshake
--------------

The handshake is a pair of levels, each synchronized by two flops in the
receiving domain:

#. An MBIST_START update sets a start flag. The TAP raises
   ``mbist_request`` once its synchronized acknowledge is low.
#. The controller sees the synchronized request and either grants the run or
   refuses it. It raises ``acknowledge`` with ``result`` and ``fail_flags``
   stable, after the run or at once for a refusal.
#. The TAP sees the synchronized acknowledge, takes ``result`` and
   ``fail_flags`` into its own registers in that cycle, and drops the request.
#. The controller sees the request low and drops the acknowledge.

An answer stands from the rise of the acknowledge until the controller sees
the request low. The TAP takes the result and fail flags only in a ``tck``
cycle in which its request and its synchronized copy of the acknowledge are
high, and they do not change from the acknowledge's rise until the request is
seen low, so these 28 bits cross without synchronizers. A core reset leaves
the acknowledge, the result and the fail flags alone while the acknowledge and
the synchronized request are both high, because the TAP's copy of the
acknowledge can show it high for two ``tck`` edges after it falls. Neither
synchronizer has a reset: the controller's follows the request through a core
reset, and the TAP's follows the acknowledge through a TAP reset, so a request
made after that reset still waits for the previous acknowledge to fall.
Since a core reset clears the answer only once the request is seen low, the
controller's acknowledge, result and fail flags keep their power-up values
until ``trst_n`` has reset the TAP, which drops the request; the power-up
order of the integration note holds ``trst_n`` low with ``rst_n``.
Test-Logic-Reset entered through TMS drops no request.

A request is refused (result 3) when ``codeword_in_flight`` is high in the
cycle in which the controller decides. A refusal changes neither the fail
flags nor the memories. A granted run raises ``bist_active`` in the next cycle
and holds it until the fail flags have been taken.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - what happens
   * - core reset during a run
     - The controller, the broadcast pipeline and the collars are reset, and
       ``bist_active`` falls on the third ``clk`` edge after ``rst_n`` falls.
       The fail flags are cleared.
   * - request not yet answered when a core reset ends
     - The controller decides in the third cycle after the synchronized reset
       ends (two ``clk`` edges after ``rst_n`` rises): it answers the request
       with result 4, fail flags 0, and starts nothing. A request whose
       synchronized copy rises inside those three cycles is answered the same
       way.
   * - core reset while the acknowledge is high
     - While the synchronized request is high, the acknowledge, the result and
       the fail flags hold through the reset, and the TAP takes the answer as
       it was given (result 1, or 2 with its flags). Once the request is seen
       low, during the reset the acknowledge falls and the result and flags
       are cleared, and after it the acknowledge falls. No run starts.
   * - TAP reset during a run
     - The request falls. The run completes, ``bist_active`` falls at its
       normal time, and no acknowledge is raised. The fail flags are updated.
   * - new request during a run whose request fell
     - The old run completes without an answer, and the new request is then
       decided as if it had just arrived, so it gets a run of its own.
   * - TAP reset while the acknowledge is high
     - The TAP comes out of reset with the request low, the controller drops
       the acknowledge, and the result of that answer is lost.

March C-
--------

The controller issues one operation per ``clk`` cycle on the broadcast bus,
with the address and pattern shared by every memory:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
     - cycles
   * - 0
     - ascending
     - w0
     - 256
   * - 1
     - ascending
     - r0, w1
     - 512
   * - 2
     - ascending
     - r1, w0
     - 512
   * - 3
     - descending
     - r0, w1
     - 512
   * - 4
     - descending
     - r1, w0
     - 512
   * - 5
     - ascending
     - r0
     - 256

Elements 0 and 5 may run in either order, and we take them ascending. The run
leaves every word at zero.

The broadcast may pass through up to ``PIPELINE_STAGES`` (8) registers on the
way to each collar, and the fail flags through as many on the way back. The
timing of a run is counted below in ``clk`` edges from the one that raises
``bist_active``.

.. list-table::
   :header-rows: 1

   * - edges
     - activity
   * - 1 and 2
     - The controller's own gate opens.
   * - 2 to 5
     - The collars' gates open, and ``bist_clear`` is issued on edge 4.
   * - 6 to 2565
     - The 2560 operations.
   * - the next ``2 x PIPELINE_STAGES + 6``
     - The drain covers the pipeline out, the four collar stages, the pipeline
       back, and two cycles of margin.
   * - the next one
     - The fail flags are taken and ``bist_active`` falls.

``bist_active`` is therefore high for ``2560 + 2 x PIPELINE_STAGES + 12``
cycles, 2588 cycles with 8 stages (2.46 us at 1.05 GHz). From the Update-DR of
MBIST_START to the answer in the TAP registers add two ``tck`` cycles for the
request, three ``clk`` cycles for its synchronizer and decision, and three
``tck`` cycles for the acknowledge, about 2.6 us in all. The grant never
depends on a pipeline depth, but the drain does, so the integration must not
place more than 8 registers on either path.

Collars
-------

Each SRAM wrapper holds a collar on the same gated clock as its macro. The
collar registers the broadcast, and while its copy of ``bist_active`` is high
it drives the macro from that copy instead of the functional inputs.

#. The broadcast is registered.
#. The macro executes the operation. A write takes the pattern on every bit.
#. The read data is compared with the pattern in 16-bit groups, and a mismatch
   bit of each group is registered.
#. The sticky ``bist_fail`` takes the OR of the mismatch bits.

A collar's latency is thus four edges from its broadcast input to its fail
flag. ``bist_clear`` clears the flag, and a core reset clears every collar
register that matters (active, valid, clear, the read marker, the mismatch
bits and the flag). The 64-word memories do nothing for operations with
address 64 and above, so the same broadcast serves all 22 memories. The collar
compares its own data, so the controller needs no read data and the bus stays
at 13 wires.

SRAM wrappers
-------------

Every wrapper contains a clock gate whose enable register, on the ungated
``clk``, takes ``clock_enable | bist_active | ~rst_n``. The gate is therefore
open through the synchronized reset, so that the collar sees its reset, and
through a whole BIST run. Because of this register, ``clock_enable`` must lead
the first access as the specification's section on the wrappers says. The
gated clock drives the macro and the collar, so a wrapper has one flop on the
ungated clock.

``rf_64x64`` drives both clock pins of its register file from the one gated
clock and ties every write mask bit high.

Memory models
~~~~~~~~~~~~~

The models in ``macros/`` are written for simulation only and use the macros'
pin names. The kit's own models were not used, because they are empty or OR
new data into the old word on a write, and turn the read data to X whenever
the memory is not enabled.

.. list-table::
   :header-rows: 1

   * - condition at the clock edge
     - memory
     - read data
   * - enabled read
     - unchanged
     - the addressed word
   * - enabled write
     - the word is replaced (``fakeregfile``: the bits whose mask bit is 1)
     - unchanged
   * - not enabled
     - unchanged
     - unchanged
   * - enable, write enable or address unknown, not known to be idle
     - every word that may have been written becomes X
     - X
   * - ``fakeregfile``: read of the word written on the same edge
     - written
     - X

The last row is a choice of ours. The macro does not say which value such a
read returns, so users must not read a word in the cycle in which they write
it.

Clock gate
----------

``clock_gate`` instantiates the kit's ``ICGx1_ASAP7_75t_L`` cell, a latch on
the low phase of the clock followed by an AND, with ``test_enable`` on its SE
pin. The caller registers ``enable`` next to the gate, and ``test_enable`` is
``scan_en``. We checked both choices in a trial synthesis of a small gated
counter. The instantiated cell stays in the netlist as one clock gate, while
a behavioural latch and AND is built as a separate latch (``DLLx1``) and
``AND2``, even with clock gate inference turned on, and such a latch would
also be listed by sign-off's latch check. Sign-off's testbench run supplies its own model of the cell,
which we saw in a trial run. For runs outside sign-off, ``tests/unit`` holds
a short model of the cell (``icg_cell.sv``).

Synchronizers
-------------

``sync_2ff`` is two flops per bit with a synchronous reset. The first flop
feeds only the second. The BIST controller synchronizes the request with it
under the core reset, and the TAP synchronizes the acknowledge with it and no
reset.

``reset_sync`` registers ``rst_n_in`` twice. In its default form there is no
asynchronous path, so ``rst_n_out`` follows ``rst_n_in`` in both directions
two ``clk`` edges later, and every ``clk`` flop uses it as a synchronous reset.
That fits the kit's scan flops, which have no reset pin. With ``ASYNC_ASSERT``
set, as in the TAP, the flops are cleared asynchronously and only the release
is synchronized. In both forms ``rst_n_out`` is ``rst_n_in`` itself while
``test_mode`` is high. ``rst_n_clocked`` is the second stage in every mode.
The core gates its stream handshakes with it, because with ``rst_n_out`` a
path from the ``rst_n`` pin to ``in_ready`` took the whole 10 ns shift period
between the two 50% port budgets (-457 ps in the flat timing of the shift
mode).

Scan ports
----------

At the top every ``scan_out`` port, and every ``scan_in`` port that starts
one of the top's own chains, passes an ``AND2`` with ``test_mode``, inserted
when the chains are stitched. Outside test these ports are therefore constant,
and the functional modes have no path from or to them. ``test_mode`` is held
by case analysis in every mode, so the gates add no timing path. We first
gated the ports with ``scan_en``, which is a free input in shift, and the flat
timing of the shift mode then found a path from ``scan_en`` to ``scan_out``
that missed by 1,583 ps between the two 50% port budgets.

The ``scan_in`` ports of the tiles' chains go to the tiles as the RTL connects
them, because sign-off's equivalence compares a block's inputs, and a gate
there made six of them differ. The functional and BIST constraints hold
``scan_in`` at 0 by case analysis instead, since no scan flop takes its scan
input outside shift. The row decoder tiles sit at the ends of the die, about 500 um from the
scan pins on the west edge, and a functional-speed path through their chains
missed the clk period by up to 1 ns, so the ports could otherwise be kept
out of timing only by false paths, which would leave the chain heads
unconstrained. Inside the row decoder the scan ports are timed at the clk
period with the budgets of its own sign-off configuration.

Scan exclusions
~~~~~~~~~~~~~~~

The TAP flops and the two flops of each ``reset_sync`` are not scanned.

- The TAP must keep its state and instruction while the core is tested through
  the scan chains, and it is tested through its own pins. Its flops also need
  an asynchronous reset and the falling edge of ``tck``, which the kit's scan
  flops do not have.
- In test mode each reset synchronizer is bypassed for the flops' resets, so
  its flops drive only the gating of the stream handshakes, which a scan test
  does not observe. Scanning them would also put scan data on the reset tree
  during shift.

The request synchronizer and every other flop of the BIST controller are on
``clk`` and are scanned like the rest of the core.

Verification
------------

``tests/unit/tb_tap_mbist.sv`` (file list ``tb_tap_mbist.f``) connects the
TAP, the controller and one wrapper of each kind with the macro models. The
256x64 is reached through 8 broadcast registers, the 64x64 through 3 and the
64x256 directly, and the fail flags return through 8. The testbench drives the
TAP with tasks and checks every March operation against a reference list. It
covers these cases:

- the TAP reset with ``tdo_en`` low, an IDCODE read as the first access, the
  captured instruction, BYPASS and an unused code
- functional writes and reads through each wrapper, read data held after the
  clock stops, and every gate closed while idle
- a clean run (result 1, run length 2588 cycles), the memories at zero after
  it, and a stuck-at-0 cell in the 64x256 (result 2, flag 10 alone)
- a refusal while a codeword is in flight, with the flags of the last run kept
- a clean run after a failing one, which clears the flags
- a core reset during a run (result 4, and no new run in the 3000 cycles after)
- a core reset of ten cycles across the answer of a clean run and of one with
  the stuck cell: from 4 ``clk`` cycles before the acknowledge rises to 4 past
  the third ``tck`` cycle after it, one ``clk`` cycle at a time, at ``tck``
  periods of 20 ns and 49 ns (474 resets). Every answer must read bit 31 low
  and the run's own result and flags, or result 4 with flags 0, twice 2 us
  apart, with no run after the reset. The 8 resets that reach the controller
  before the acknowledge rises read result 4, and the other 466 the run's
  answer.
- a TAP reset during a run, with ``tdo_en`` falling at once and no
  acknowledge, and a new request before the old run ends that gets a run of
  its own

It prints ``BENCH PASS`` and otherwise ends with ``BENCH FAIL`` through
``$fatal``. ``make unit-tests`` runs it in Verilator (``--binary --timing``,
with random initial values); it also passes in the four-state simulator. The
synthesized netlists of these modules, with a copy of the kit's cell models
renamed to the LVT cells, passed the bench in the four-state simulator before
the sweep of core resets across the answer was added, with the check of closed
gates left out because the netlist renames the gated clocks; they were not run
with the sweep. The testbench failed, in both simulators, for each of these
faults placed in copies of the sources: a 256x64 model that ORs on a write, a
64x64 model that flips a bit of word 9, a drain of two cycles, an aborted
request answered as a pass, a dropped request that is still answered, a
controller that never refuses, and TDO flops without the asynchronous reset.
The sweep fails in both simulators on a controller whose core reset clears the
acknowledge, the result and the fail flags at once: the 48 resets from 42 to
53 cycles after the acknowledge at 20 ns and from 123 to 134 at 49 ns read
``00000000``, or ``00000400`` (a flag with no result) at 53 and 134 with the
stuck cell.

Not checked here: the crossing and structure checks of sign-off, which need the
top, and timing beyond a trial synthesis of each module (``clk`` at 0.952 ns,
``tck`` at 20 ns). There every ``clk`` module had at least 230 ps of slack by
the estimate of synthesis.
