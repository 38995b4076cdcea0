Row decoder
===========

The row decoder is the successive-cancellation list decoder of one 256-bit
row with eight paths. It is hardened once and placed ``ROW_DECODERS`` times.
Its arithmetic is the specification's, bit for bit, and its ports are those of
the specification's row decoder port table. This note gives the schedule, the
memories and the registers, and the choices that the specification leaves to
the unit.

Structure
---------

The decoder walks the code tree depth first. A node at depth ``d`` has
``256 >> d`` LLRs for each of the eight paths. We keep the tree in three
places:

- the tree memory (``sram_64x256``) holds the channel LLRs, the live depth 1
  node and the live depth 2 node;
- flops hold the live nodes of depths 3 to 6, one copy for each of the eight
  physical slots;
- the two LLRs of a depth 7 node never reach a register. The processing
  elements that compute them also form the three leaf values of each slot: the
  left leaf ``f(a, b)`` and the right leaf for both values of the left bit,
  ``sat(b + a)`` and ``sat(b - a)``.

Each path reads its LLRs through a pointer for each depth (lazy copy). A path
that takes over another slot's history copies that slot's pointers, and a node
that is computed is written to the path's own slot, so no LLR is ever copied.
Eight processing elements for each path (64 in all) serve the memory passes
and depths 4 to 6, and two more for each path serve depth 7. Each computes
``f`` or ``g`` on two 6-bit operands, and an 8:1 crossbar in front of them picks
each path's parent slot.

Decided bits go to the path memory (``rf_64x64``) in 8-bit segments. The
partial-sum memory (the second ``rf_64x64``) holds, for every finished
segment, its own code bits ``e = u G_8``. The partial sums of a node of 16 or
more leaves are formed from these when its right sibling needs them, and those
of smaller nodes come from the open segment, which is held in flops.

Decision loop
-------------

Every data bit takes two cycles.

- Cycle 1 extends each slot by both bit values. The penalty of each value is
  taken from the registered leaf LLR, the 16 candidate metrics are added with
  saturation at 8191, and all 120 pairwise comparisons are registered. A
  candidate ``d`` is ahead of ``c`` when ``m_d < m_c``, or ``m_d = m_c`` and
  ``d < c``.
- Cycle 2 counts for each candidate the candidates ahead of it, which is its
  rank, and slot ``j`` takes the candidate of rank ``j``. The same one-hot
  selection moves the metric, the path's bit, its leaf LLR for the next leaf,
  its open segment, its depth pointers and its row of 32 segment pointers.

A frozen bit takes one cycle. Each slot adds the penalty of the known value,
and the slots keep their places. The right leaf's LLR is ready for both values
of the left bit, so the two leaves of a depth 7 node take four cycles when both
are data bits.

An all-frozen node (2 to 128 leaves) is computed like any other node, but its
LLRs go to a penalty adder instead of a register. The code bits of its known
values are the same for every path and are formed from the known-value
register. The LLRs and then the per-cycle sums are registered, so the metric
update follows the last LLR by three cycles. Each slot adds the node's sum to
its metric once, with saturation, and the node's known values are written to
every slot.

If every position of the row is frozen, no metric can change the outcome, and
the decoder returns the known values without decoding.

At the end of a row the slot with the smallest metric, and the lowest slot on
a tie, is found in three registered rounds and read out.

Survivor pointers
-----------------

The path memory needs a pointer for each segment of each path, because a path
that keeps both of its extensions must share its history with a slot that
another path gave up (a fork while another path dies).

.. list-table::
   :header-rows: 1

   * - pointer
     - count
     - bits
     - set when
   * - segment pointer
     - 32 segments x 8 paths
     - 3
     - the segment is written (to the path's own slot), then copied at every
       data decision
   * - depth pointer
     - 6 depths (1 to 6) x 8 paths
     - 3
     - a node of that depth is computed (to the path's own slot), then copied
       at every data decision

At a data decision slot ``j`` takes the whole pointer row of the slot that its
candidate came from. A segment is written only when all its eight bits are
decided, and then every path writes its own slot of the same word, so no write
can reach a segment that another path still uses. The partial-sum memory is
written at the same time and with the same pointers.

Partial sums
------------

The ``g`` of a right child needs the code bits ``x`` of its left sibling. For a
left sibling of ``M`` segments starting at segment ``F``, chunk ``c`` of ``x``
is the XOR of ``e[F + c']`` over every ``c'`` below ``M`` whose bits include
those of ``c``. When the walk enters a right child of depth 1, 2 or 3, a build
engine forms these chunks, two terms a cycle (one from the partial-sum memory,
and one from the path memory, encoded on arrival), and writes chunk ``c`` of
every path to word ``32 + c`` of the partial-sum memory. The memory pass starts
at the same time and waits for a chunk only when it is not yet written. The
last chunk of the sibling is the open segment itself, so the pass takes it from
the flops.

.. list-table::
   :header-rows: 1

   * - right child at depth
     - sibling segments ``M``
     - terms read
     - build order
   * - 1
     - 16
     - 65
     - chunks 15 down to 0
   * - 2
     - 8
     - 19
     - 7, 3, 6, 2, 5, 1, 4, 0 (the order of the pass)
   * - 3
     - 4
     - 5
     - 3 down to 0
   * - 4
     - 2
     - 1
     - read while the first half is computed

Right children of depths 5, 6 and 7 take their partial sums from the open
segment.

Memory maps
-----------

Tree memory (64 words of 256 bits, one access a cycle):

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 15
     - channel LLR beat ``k`` (positions ``16 k`` to ``16 k + 15``) in bits 63:0
       of word ``k``, 4 bits each as loaded
   * - 16 to 19
     - left depth 1 node, compact: word ``16 + w`` holds positions ``32 w`` to
       ``32 w + 31``, four in each 24-bit field
   * - 16 to 47
     - right depth 1 node: word ``16 + j`` holds positions ``4 j`` to
       ``4 j + 3`` of every slot
   * - 48 to 63
     - depth 2 node: word ``48 + j`` holds positions ``4 j`` to ``4 j + 3`` of
       every slot

In a slot word, position ``4 j + t`` of slot ``s`` is in bits ``24 s + 6 t + 5``
to ``24 s + 6 t``. In a compact word, position ``32 w + 4 f + t`` is in the same
bits of field ``f``. Bits 255:192 of a depth word and 255:64 of a channel word
are zero. The left depth 1 node is the same for every path, so it is stored
once.

Partial-sum memory (64 words of 64 bits):

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 31
     - ``e`` of segment ``c`` of slot ``s`` in bits ``8 s + 7`` to ``8 s``
   * - 32 to 47
     - chunk ``c`` of the left sibling's code bits, path ``k`` in bits
       ``8 k + 7`` to ``8 k``
   * - 48 to 63
     - not used

Path memory (64 words of 64 bits):

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 31
     - segment ``c``: position ``8 c + t`` of slot ``s`` in bit ``8 s + t``
   * - 32 to 35
     - stage symbol mask, positions ``64 w`` to ``64 w + 63`` in word ``32 + w``
   * - 36 to 39
     - result beats 1 to 4 of a row with ``ctl_full``
   * - 40 to 63
     - not used

Schedule
--------

A node's LLRs are computed when the walk enters it. The memory passes use the
single port of the tree memory as follows.

.. list-table::
   :header-rows: 1

   * - node computed
     - source
     - port cycles
     - cycles a node
   * - left depth 1
     - channel
     - 16 reads, 4 writes
     - 21
   * - right depth 1
     - channel
     - 16 reads, 32 writes
     - 56, 64 with the partial-sum build
   * - depth 2, with its left depth 3 child
     - depth 1
     - 32 reads, 16 writes
     - 50, a few more for a right child
   * - right depth 3
     - depth 2
     - 16 reads
     - 18, a few more with the build
   * - depth 4
     - depth 3 flops
     - none
     - 2
   * - depths 5, 6, 7
     - flops
     - none
     - 1

The depth 2 pass takes its words in the order 15, 7, 14, 6 and so on, so that
the two halves of each left depth 3 LLR come out in adjacent cycles and the
four free processing elements of each path form it the cycle after. A data bit
takes 2 cycles, a frozen bit 1, and an all-frozen node 3 cycles after its
LLRs, with one more a segment for a node of 16 leaves or more. A row also
spends 1 cycle to start, 3 to find the best path, 10 to 24 to read the result,
and 3 in the boundary registers.

The table below gives the cycles of each kind measured by the unit testbench,
from ``ctl_start`` to ``res_request``, for the reference configuration
(``F_1`` the 24 least reliable positions of the Bhattacharyya order at 2 dB,
``S_1`` to ``S_4`` the next eight each).

.. list-table:: Cycles a row, reference configuration
   :header-rows: 1

   * - stage
     - depth 1
     - depth 2
     - depth 3
     - depth 4
     - depth 5
     - depth 6
     - depth 7
     - leaves
     - all-frozen
     - other
     - ``T_row``
   * - 1
     - 85
     - 206
     - 76
     - 32
     - 32
     - 62
     - 122
     - 472
     - 12
     - 17
     - 1116
   * - 2
     - 85
     - 206
     - 76
     - 32
     - 32
     - 62
     - 120
     - 456
     - 21
     - 19
     - 1109
   * - 3
     - 85
     - 206
     - 76
     - 32
     - 32
     - 62
     - 118
     - 440
     - 30
     - 20
     - 1101
   * - 4
     - 85
     - 206
     - 76
     - 32
     - 30
     - 60
     - 114
     - 426
     - 29
     - 31
     - 1089
   * - repeat
     - 85
     - 206
     - 76
     - 32
     - 30
     - 58
     - 112
     - 412
     - 32
     - 31
     - 1074

Stage 4 and the repeat decoding return all 256 bits, which takes 14 more
cycles of readout. The stage 1 figure is 256 cycles (30%) above the
specification's 860.

What limits the row time
~~~~~~~~~~~~~~~~~~~~~~~~

In stage 1 the decision loop alone takes 472 cycles and the flop depths 248.
The memory passes take 367 more, and none of them can overlap the decisions:

- a pass that computes a right child needs the left sibling's partial sums,
  so it starts after the sibling's last bit;
- a pass that computes a left child needs its parent, which is computed just
  before;
- prefetching the operands of a right depth 3 child while its sibling is
  decided takes 64 LLRs of every slot (3,072 flop bits), more than the whole
  flop tree.

The passes are bound by the single port: a depth 2 node needs 48 port cycles
and a right depth 1 node 48. Two further steps were weighed and not taken,
because neither gives more rows for each cell:

- computing a right depth 7 child inside the loop, for all 16 candidates of
  the previous bit, saves about 58 cycles, and we estimate its cost at 7,500
  cells;
- prefetching half of a right depth 3 child's operands into the depth 3 flops
  once the sibling no longer needs them saves 32 cycles, and we estimate its
  cost at 1,500 cells.

With both, stage 1 would take about 1,030 cycles. Reaching 860 would need the
memory passes almost entirely hidden, which takes a second tree memory port or
about 3,000 more flops.

Loads and results
-----------------

The sequencer loads the stage's frozen mask, the stage symbol mask, the row's
known values and its channel LLRs while ``ctl_busy`` is low, in any order. The
port table does not say how the decoder learns which positions form the stage
symbol, so we use the spare ``ld_kind`` code for it.

.. list-table::
   :header-rows: 1

   * - ``ld_kind``
     - beats
     - content
     - kept in
   * - 0
     - 4
     - frozen mask of the stage
     - flops
   * - 1
     - 4
     - known values of the row (0 at data positions)
     - flops
   * - 2
     - 16
     - channel LLRs
     - tree memory words 0 to 15
   * - 3
     - 4
     - stage symbol mask (the eight positions of ``S_s``, ``S_4`` in stage 4 and
       in the repeat decoding)
     - path memory words 32 to 35

The masks stay loaded from row to row. A core reset loses them, and they must
be loaded again before the next row.

Every port is registered, so the decoder answers two cycles after the input
that causes it, counted pin to pin.

.. list-table::
   :header-rows: 1

   * - event
     - response
   * - ``ctl_start`` in cycle ``t``
     - ``ctl_busy`` high from cycle ``t + 2``
   * - result ready
     - ``res_request`` high until the grant is seen
   * - ``res_grant`` in cycle ``t``
     - ``res_request`` low and beat 0 in cycle ``t + 2``, beats 1 to 4 (with
       ``ctl_full``) in the cycles after it, ``res_last`` on the last beat
   * - last beat in cycle ``t``
     - ``ctl_busy`` low from cycle ``t + 1``

Beat 0 holds the stage symbol in bits 7:0 (bit ``b`` from the ``b``-th lowest
position of the symbol mask) and zeros above. Beat ``k`` (1 to 4) holds
positions ``64 (k - 1)`` to ``64 (k - 1) + 63``, frozen positions included. A
load beat in the cycle after ``rst_n`` rises is taken.

Clocking, reset and test
------------------------

The input ports are registered on the free clock. Loads and starts pass a
second free register, because the decoder's entry clock gate opens one cycle
after they appear. The output registers are on the free clock too, which
reaches them ahead of the gated clock. The reset input is registered once and
resets the control flops synchronously. ``scan_en`` goes to the clock gates
unregistered, and ``scan_in`` and ``test_mode`` are not used in the RTL.
``scan_out`` is tied low, and the chains are stitched in the layout.

Every enable below is registered next to its gate and is forced on by the
reset and by ``bist_active``. A register group that is written whole in one
cycle has its own gate and no load enable, which saves a multiplexer on each of
its flops.

.. list-table::
   :header-rows: 1

   * - gates
     - clock
     - flops behind them
     - open while
   * - 1
     - ``clk``
     - all but the free registers
     - a load or start arrives, or the decoder is not idle
   * - 8
     - entry
     - a quarter of the frozen mask or of the known values
     - its load beat is registered
   * - 1
     - entry
     - tree, leaves, metrics, pointers
     - decoding
   * - 8, 2, 1, 1
     - tree
     - the depth 3 groups of four positions, the depth 4 halves, depths 5 and 6
     - the next cycle writes them
   * - 32
     - tree
     - one row of segment pointers
     - a data decision, or a write of its segment
   * - 2, 2, 1, 1, 1
     - entry or tree
     - operand holds, write data halves, decision registers, right leaf values,
       all-frozen LLRs
     - the next cycle writes them

The three memories get one registered ``clock_enable`` on the free clock,
which rises with the first load beat or with the start and falls with the
return to idle. Channel and symbol beats wait one more register so that they
reach their memory three cycles after the enable rises.

Cell count and timing
---------------------

A trial synthesis of the decoder alone (slow corner libraries, LVT cells only,
the project's functional constraints) gave the figures below. They include the
three memory wrappers but not the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 54,149
   * - flops
     - 7,505
   * - clock gates
     - 64
   * - cell area
     - 9,326 um2
   * - worst internal setup slack (estimate before layout)
     - -18 ps
   * - output registers against the port budget (estimate)
     - -23 ps

.. list-table:: Flops by group (from the netlist)
   :header-rows: 1

   * - group
     - flops
   * - on the free clock: boundary registers, output registers, gate enables
     - 242
   * - frozen mask, known values, symbol segment flags
     - 544
   * - flop tree, depths 3 to 6
     - 2,880
   * - leaf values
     - 144
   * - all-frozen penalty pipeline
     - 560
   * - metrics, open segments, pointers
     - 1,154
   * - decision loop registers
     - 328
   * - memory operands, write data, memory port registers, load stage
     - 1,003
   * - partial-sum build, readout, gate enables, control
     - 650

The count is more than two and a half times the 20,000 cells planned for each
decoder. The flop tree, the operand crossbars, the segment pointers with their
copy at every decision, and the 120 comparators of the decision loop make up
most of it. 3.2% of the flops are on the free clock.

The worst internal paths run from the depth flags through the operand
selection and a processing element into the depth 3 flops, a path that no pass
uses, and through the all-frozen penalty adder. The output paths are a flop and
the pin, so their miss is left to the port buffers and the budget of the
constraints.

Simulation speed
----------------

The copies of a data decision are the costliest step to simulate, because
each slot takes the pointers, segment and leaf value of one of eight slots.
We form each copy in a local variable with blocking assignments and give the
register a single non-blocking assignment, and a row of segment pointers is a
packed vector that is written whole. A non-blocking assignment inside the loop
over the source slots would make the simulator keep a pending write for every
source and settle each of them at the end of the time step.

.. list-table:: Workload run of the top-level testbench, best of several runs on one core
   :header-rows: 1

   * - decision copies
     - simulator CPU time (s)
     - cells after synthesis
     - worst internal slack before layout (ps)
   * - non-blocking assignment for each source slot
     - 8.8
     - 55,080
     - -94
   * - local copy, one assignment
     - 6.9
     - 54,342
     - -93

The register count (7,680) and the number of clock gates are the same in
both.

Unit testbench
--------------

The unit testbench (``tests/tb_row_decoder.sv``) loads rows as the sequencer
does, in three different orders of the load kinds and with the masks only when
they change, and checks every result beat against vectors from the reference
model. ``model/gen_row_cases.py``
writes the vectors to ``tests/cases/rows/rows.hex``. The cases are:

- four rows of each of stages 1 to 4 and of the repeat decoding, three of them
  at the reference noise (sigma 0.47) and one at sigma 0.60. Every row above
  stage 3, and two rows of each lower stage, return all 256 bits;
- six rows with all-frozen nodes of 16 to 128 leaves at depths 1 to 4, as left
  and as right children, one row without frozen bits and one with every bit
  frozen;
- a core reset 300 cycles into a row, with the next row loaded in the first
  cycle after it;
- a short BIST run, which writes and reads back ones and then zeros at every
  address of the three memories and must leave the fail flags clear.

The testbench prints the row time of the first row of each stage as
``FIGURE row_cycles_stage<S>`` (and ``row_cycles_repeat``) and ends with
``BENCH PASS`` or ``BENCH FAIL``. With ``+corrupt`` it changes one expected
symbol and one expected bit, and it then fails. It checks 95 rows, among them
21 with at least one data bit at which a path forked while another died, and
60 rows of blocked frozen sets (all-frozen nodes after the list has forked),
half of them contradictory.

.. list-table:: Measured row time
   :header-rows: 1

   * - stage
     - ``T_row`` (cycles)
   * - 1
     - 1116
   * - 2
     - 1109
   * - 3
     - 1101
   * - 4
     - 1089
   * - repeat
     - 1074
