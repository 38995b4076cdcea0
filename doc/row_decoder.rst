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
``256 >> d`` LLRs for each of the eight paths. We keep the tree in these
places:

- flops hold the 256 channel LLRs as they were loaded, one register group for
  each load beat;
- the depth 1 nodes are never stored. A shared unit forms, for a channel pair
  ``q`` and ``q + 128``, the left depth 1 value ``f`` and both right depth 1
  values ``sat(b + a)`` and ``sat(b - a)``, and each path takes its right value
  by the depth 1 partial sum of its parent slot;
- the tree memory (``sram_64x256``) holds the live depth 2 node of each of the
  eight physical slots;
- flops hold the live nodes of depths 3 to 6, one copy for each slot;
- the two LLRs of a depth 7 node never reach a register. The processing
  elements that compute them also form the three leaf values of each slot: the
  left leaf ``f(a, b)`` and the right leaf for both values of the left bit,
  ``sat(b + a)`` and ``sat(b - a)``.

Each path reads its LLRs through a pointer for each depth (lazy copy). A path
that takes over another slot's history copies that slot's pointers, and a node
that is computed is written to the path's own slot, so no LLR is ever copied.
Eight processing elements for each path (64 in all) serve the depth 2 and
depth 3 passes and depths 4 to 6, and two more for each path serve depth 7.
Each computes ``f`` or ``g`` on two 6-bit operands, and an 8:1 crossbar in
front of them picks each path's parent slot. The depth 1 unit has 24 more,
three for each of the eight channel pairs that it takes in a cycle, and three
for each path form the right depth 7 leaf inside the decision loop.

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

While the second leaf of a left depth 7 node is extended, the depth 7
processing elements and the three extra ones of each path form the first leaf
of the right sibling for both values of the bit in work. The first leaf's
decided bit, kept for each slot, supplies the other half of the sibling's
partial sums. The two values wait in the right leaf registers, and the
decision copies them into the leaf register as it does for a right leaf, so
the walk goes from that decision straight to the sibling's first leaf and the
right depth 7 node takes no cycle of its own. We do this only when the second
leaf and the sibling's first leaf are both data bits, so that the leaf
register gains no new source. Otherwise the right depth 7 node is computed in
one cycle as before.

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

Two depth pointers are set without a node being stored. The depth 1 pointers
are set to the paths' own slots when the walk enters a depth 1 node that is
not all-frozen, because the depth 1 partial sums are built for the paths as
they are then, and the depth 2 node at 192 finds each path's sums through its
depth 1 pointer. The depth 2 pointers are set after the right depth 2
node at position 64 even when it is all-frozen, because the first-quarter code
bits kept in the path memory are read through them.

Partial sums
------------

The ``g`` of a right child needs the code bits ``x`` of its left sibling. For a
left sibling of ``M`` segments starting at segment ``F``, chunk ``c`` of ``x``
is the XOR of ``e[F + c']`` over every ``c'`` below ``M`` whose bits include
those of ``c``. When the walk enters a right child of depth 1, 2 or 3, a build
engine forms these chunks, two terms a cycle (one from the partial-sum memory,
and one from the path memory, encoded on arrival). The pass that follows
starts at the same time and waits for a chunk only when it has not landed
yet. The last chunk of the sibling is the open segment itself, so it
needs no read.

.. list-table::
   :header-rows: 1

   * - right child at depth
     - sibling segments ``M``
     - terms read
     - build order
     - chunks go to
   * - 1
     - 16
     - 65
     - 15, 7, 11, 3, then 14, 6, 10, 2 and so on (groups of four)
     - depth 1 partial-sum flops
   * - 1, first quarter kept
     - 8 (the second quarter)
     - 19, and the 8 kept chunks
     - 7, 3, 6, 2, 5, 1, 4, 0
     - depth 1 partial-sum flops, chunks ``c`` and ``c + 8``
   * - 2
     - 8
     - 19
     - 7, 3, 6, 2, 5, 1, 4, 0 (the order of the pass)
     - the four partial-sum holds, and at position 64 also path memory
       words 40 to 47
   * - 3
     - 4
     - 5
     - 3 down to 0
     - partial-sum memory words 32 to 35
   * - 4
     - 2
     - 1
     - read while the first half is computed
     - operand of the flop pass

Right children of depths 5, 6 and 7 take their partial sums from the open
segment.

The right depth 1 node needs the code bits of all 128 left positions. For
``c`` below 8, chunk ``c`` of them is chunk ``c`` of the first quarter's code
bits XOR chunk ``c`` of the second quarter's, and chunk ``c + 8`` is the second
quarter's alone. The first quarter's chunks are built anyway for the right
depth 2 node at position 64, so they are also written to the path memory as
they land, each path in its own field. At the right depth 1 node only the
second quarter is built, and the last issue of each chunk also reads the kept
chunk, in which each path takes its field through its depth 2 pointer. The
last issue of a chunk of an eight-segment build never has a second term, so
the path memory's read port is free for it. When the left depth 1 node is
all-frozen, the walk never enters the node at 64, and the full 65-term build
runs.

The depth 1 chunks are written to 16 flop groups of 64 bits (chunk ``c`` of
path ``k`` in bits ``8 k + 7`` to ``8 k``), where every word of the right depth 1
node's children finds them.

A right depth 2 node takes its chunks into four holds of 64 bits as they land,
instead of reading them back from a memory. Chunk ``c`` goes to hold
``{c[2], ~c[0]}``, which serves words ``2 c`` and ``2 c + 1``, so consecutive
chunks of each half alternate between two holds. A hold is released when the
second of its words is issued, and the build does not start a chunk while its
hold still serves the chunk of two groups before.

Memory maps
-----------

Tree memory (64 words of 256 bits, one access a cycle):

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 47
     - not used
   * - 48 to 63
     - depth 2 node: word ``48 + j`` holds positions ``4 j`` to ``4 j + 3`` of
       every slot

Position ``4 j + t`` of slot ``s`` is in bits ``24 s + 6 t + 5`` to
``24 s + 6 t``, and bits 255:192 are zero.

Partial-sum memory (64 words of 64 bits):

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 31
     - ``e`` of segment ``c`` of slot ``s`` in bits ``8 s + 7`` to ``8 s``
   * - 32 to 35
     - chunk ``c`` of a right depth 3 node's left sibling code bits, path ``k``
       in bits ``8 k + 7`` to ``8 k``
   * - 36 to 63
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
   * - 40 to 47
     - chunk ``c`` of the code bits of positions 0 to 63 in word ``40 + c``, for
       the slot ``s`` that computed the depth 2 node at 64 in bits ``8 s + 7`` to
       ``8 s``
   * - 48 to 63
     - not used

Schedule
--------

A node's LLRs are computed when the walk enters it. A depth 2 pass takes one
word a cycle from the channel flops, in the order 15, 7, 14, 6 and so on. The
depth 1 unit forms the word's depth 1 values (positions ``4 j`` to ``4 j + 3``
and the same plus 64) in the cycle after its issue, the processing elements
form the word in the next cycle, and the word is written in the cycle after
that. Words ``j + 8`` and ``j`` follow each other, so the four free processing
elements of each path form positions ``4 j`` to ``4 j + 3`` of the left depth 3
child the cycle after word ``j``, and unless that child is all-frozen the walk
then goes on to depth 4. A word
under the right depth 1 node waits until the two depth 1 chunks of its
positions have landed, and a word of a right depth 2 node until its hold is
full. The single port of the tree memory is used as follows.

.. list-table::
   :header-rows: 1

   * - node computed
     - source
     - port cycles
     - cycles a node
   * - depth 1, left or right
     - channel flops
     - none
     - not computed, 34 when all-frozen, and more for the right one while it
       waits for its partial sums
   * - depth 2, with its left depth 3 child
     - channel flops
     - 16 writes
     - 19, more while its words wait for partial sums
   * - right depth 3
     - depth 2
     - 16 reads
     - 18, a few more with the build
   * - depth 4
     - depth 3 flops
     - none
     - 2
   * - depths 5, 6 and left depth 7
     - flops
     - none
     - 1
   * - right depth 7
     - flops
     - none
     - 1, none when it is formed in the decision loop

An all-frozen depth 1 node takes two steps a word, the low half of its
positions first, and its values go to the penalty adder. A data bit takes 2
cycles, a frozen bit 1, and an all-frozen node 3 cycles after its LLRs, with
one more a segment for a node of 16 leaves or more. A row also spends 1 cycle
to start, 3 to find the best path, 10 to 24 to read the result, and 3 in the
boundary registers.

The table below gives the cycles of each kind measured by the unit testbench,
from ``ctl_start`` to ``res_request``, for the reference configuration
(``F_1`` the 24 least reliable positions of the Bhattacharyya order at 2 dB,
``S_1`` to ``S_4`` the next eight each). The cycles of a pass are counted at
the depth of the node that it computes, and "other" is the rest of ``T_row``.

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
     - 0
     - 90
     - 76
     - 32
     - 32
     - 62
     - 63
     - 472
     - 12
     - 17
     - 856
   * - 2
     - 0
     - 90
     - 76
     - 32
     - 32
     - 62
     - 64
     - 456
     - 21
     - 19
     - 852
   * - 3
     - 0
     - 90
     - 76
     - 32
     - 32
     - 62
     - 65
     - 440
     - 30
     - 20
     - 847
   * - 4
     - 0
     - 90
     - 76
     - 32
     - 30
     - 60
     - 62
     - 426
     - 29
     - 31
     - 836
   * - repeat
     - 0
     - 90
     - 76
     - 32
     - 30
     - 58
     - 62
     - 412
     - 32
     - 31
     - 823

Stage 4 and the repeat decoding return all 256 bits, which takes 14 more
cycles of readout. The stage 1 figure is 4 cycles below the specification's
860.

Where the row time goes
~~~~~~~~~~~~~~~~~~~~~~~

In stage 1 the decision loop takes 472 cycles, the flop depths 189 and the
memory passes 166. The four depth 2 passes take 76 cycles and wait 14 more
for partial sums, and the right depth 3 passes are bound by the port at 16
reads each. The depth 7 figure is 63 against 122 without the in-loop right
leaf, which takes 59 right depth 7 nodes out of the walk.

Before this schedule the tree memory also held the channel LLRs and both
depth 1 nodes, and stage 1 took 1,116 cycles, 85 of them in depth 1 passes
and 206 in depth 2 passes. Taking the channel into flops removes the depth 1
passes and turns each depth 2 pass from 48 port cycles into 16 writes, and the
kept first quarter cuts the right depth 1 node's build from 65 terms to 19.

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
     - channel LLRs, beat ``k`` holding positions ``16 k`` to ``16 k + 15``, 4 bits
       each
     - flops, one group of 64 a beat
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
   * - 24
     - entry
     - a quarter of the frozen mask or of the known values, or one channel
       beat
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
   * - 1
     - entry
     - depth 1 unit registers
     - the next cycle takes a word of a depth 1 or 2 pass
   * - 16
     - entry
     - one chunk of the depth 1 partial sums
     - the next cycle lands that chunk
   * - 2, 2, 1, 1, 1
     - entry or tree
     - operand holds, write data halves, decision registers, right leaf values,
       all-frozen LLRs
     - the next cycle writes them

The four partial-sum holds are written in the cycle a chunk lands, from
either the build or a partial-sum memory read, so they sit on the entry clock
with a load enable. The channel flops are clocked only by their own load
beat (and, like every gated group, during a reset or a BIST run), so they stay
still while the decoder decodes and while it is idle.

The three memories get one registered ``clock_enable`` on the free clock,
which rises with the first load beat or with the start and falls with the
return to idle. Symbol beats wait one more register so that they reach their
memory three cycles after the enable rises.

Cell count and timing
---------------------

Synthesis of the decoder alone (``make LEVEL=row_decoder synth``, slow corner
libraries, the project's functional constraints) gave the figures below, for
the RTL before this schedule and for the present one. They include the three
memory wrappers but not the macros. The slacks are estimates before layout.

.. list-table::
   :header-rows: 1

   * - figure
     - previous schedule
     - present schedule
   * - cells
     - 54,342
     - 61,894
   * - flops
     - 7,680
     - 10,053
   * - clock gates
     - 64
     - 97
   * - cell area
     - 9,435 um2
     - 10,736 um2
   * - worst internal setup slack, layout estimate of synthesis
     - -9 ps
     - +7 ps
   * - output registers against the port budget, layout estimate
     - -20 ps
     - -22 ps
   * - worst setup slack with ideal clocks, before repair
     - -93 ps
     - -117 ps

.. list-table:: Flops by group (from the netlist of the present schedule)
   :header-rows: 1

   * - group
     - flops
   * - on the free clock: boundary registers, output registers, gate enables
     - 256
   * - frozen mask, known values, symbol segment flags
     - 544
   * - channel LLRs
     - 1,024
   * - depth 1 partial sums (1,024) and depth 1 unit registers (208)
     - 1,232
   * - flop tree, depths 3 to 6
     - 2,880
   * - leaf values, right leaf values, first-leaf bits
     - 152
   * - all-frozen penalty pipeline
     - 562
   * - metrics, open segments, pointers
     - 1,176
   * - decision loop registers
     - 464
   * - memory operands, partial-sum holds, write data, memory port registers,
       load stage
     - 1,065
   * - partial-sum build, readout, gate enables, control
     - 698

The count is three times the 20,000 cells planned for each decoder. The flop
tree, the operand crossbars, the segment pointers with their copy at every
decision, and the 120 comparators of the decision loop make up most of it.
The schedule change adds 2,373 flops, nearly all in the channel flops and the
depth 1 partial sums, and 7,552 cells. 2.5% of the flops are on the free
clock.

With ideal clocks the worst path still runs from the state register through
the operand selection and a processing element into the depth 3 flops, and it
is 25 ps worse than before. In the layout estimate the worst internal paths
now end at the leaf registers: from the node position through the condition of
the in-loop right leaf into the leaf register (+7 ps), and from a depth 7
pointer through the depth 6 crossbar and two processing elements into the
right leaf registers (+8 ps). The output paths are a flop and the pin, so
their miss is left to the port buffers and the budget of the constraints.

Simulation speed
----------------

The copies of a data decision are the costliest step to simulate, because
each slot takes the pointers, segment and leaf value of one of eight slots.
We form each copy in a local variable with blocking assignments and give the
register a single non-blocking assignment, and a row of segment pointers is a
packed vector that is written whole. A non-blocking assignment inside the loop
over the source slots would make the simulator keep a pending write for every
source and settle each of them at the end of the time step. The figures below
were measured with the previous schedule.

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
model. ``model/gen_row_cases.py`` writes the vectors to
``tests/cases/rows/rows.hex``. The cases are:

- four rows of each of stages 1 to 4 and of the repeat decoding, three of them
  at the reference noise (sigma 0.47) and one at sigma 0.60. Every row above
  stage 3, and two rows of each lower stage, return all 256 bits;
- six rows with all-frozen nodes of 16 to 128 leaves at depths 1 to 4, as left
  and as right children, one row without frozen bits and one with every bit
  frozen. Three of them reach the special cases of the depth 1 schedule: the
  whole left half frozen (the full 65-term build), the depth 2 node at 64
  all-frozen (its first-quarter code bits kept), and the whole right half
  frozen (an all-frozen right depth 1 node);
- rows of blocked frozen sets (all-frozen nodes after the list has forked),
  half of them contradictory, and rows of random frozen sets;
- rows of alternating frozen and data blocks of every size from 1 to 128,
  with the right or the left child of each node all-frozen;
- a core reset 300 cycles into a row, with the next row loaded in the first
  cycle after it;
- a short BIST run, which writes and reads back ones and then zeros at every
  address of the three memories and must leave the fail flags clear. It then
  checks that operations above address 63 change nothing, and that reads
  against the wrong pattern set every fail flag until ``bist_clear``.

The testbench prints the row time of the first row of each stage as
``FIGURE row_cycles_stage<S>`` (and ``row_cycles_repeat``) and ends with
``BENCH PASS`` or ``BENCH FAIL``. With ``+corrupt`` it changes one expected
symbol and one expected bit, and it then fails.

.. list-table:: Measured row time
   :header-rows: 1

   * - stage
     - ``T_row`` (cycles)
   * - 1
     - 856
   * - 2
     - 852
   * - 3
     - 847
   * - 4
     - 836
   * - repeat
     - 823
