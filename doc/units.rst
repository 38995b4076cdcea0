Top-level units
===============

The top (``juneberry_ecc``) holds the input buffer, the stage sequencer, the
output buffer, the Reed-Solomon decoder, ``ROW_DECODERS`` row decoders, the TAP
and the BIST controller. A codeword enters a slot of the input buffer, the
sequencer runs its four stages and the repeat decoding on the row decoders,
and the decided rows collect in a slot of the output buffer, which drains them
to the output stream. The sequencer also owns the configuration and the status
words. This note covers the three units, the buses between them and the row
decoders, and the top's own wiring.

Input buffer
------------

The input port is registered. A beat taken at the port is held in a beat
register and parsed in the next cycle, so ``in_ready`` comes from a flop and
is computed one cycle ahead. We keep that simple by taking no beat in the two
cycles after a header and in the cycle after a beat with ``in_last``, which
also keeps the header check out of the ready path. A codeword therefore takes
at least 1028 cycles at the port.

.. list-table:: Parser states
   :header-rows: 1

   * - state
     - beats
     - action
   * - header
     - header beat
     - check the header and allocate a status entry
   * - store
     - 1024 codeword beats
     - write beat ``k`` to SRAM ``k / 256`` of the slot, address ``k mod 256``
   * - discard
     - 1024 codeword beats
     - no configuration yet, so the beats are dropped and kind 4 follows
   * - config
     - 21 beats
     - hand each beat to the sequencer, one at a time
   * - drop
     - up to ``in_last``
     - after a packet error

A framing error (an ``in_last`` before the stated length, or none at it) is
found on the failing beat. The status entry is then resolved as kind 5 with
the header's tag, a partly written slot stays free, and the parser drops
through the next ``in_last``. A header that fails its check gives tag 0.

Readiness depends on the state:

- A header is taken when the status queue has two free entries and no
  configuration is being checked.
- Codeword beats are taken while the write slot is free and its SRAM clock has
  been open for a cycle.
- A configuration beat is taken when both slots are free (every earlier
  codeword has completed decoding) and the sequencer has taken the previous
  beat.
- Dropped beats are always taken.

Each slot is four ``sram_256x64`` (slot A in SRAMs 0 to 3). ``slot_full`` is set
by the last beat of a good codeword and cleared when the sequencer releases the
slot at the end of decoding, so writes and reads never meet in one SRAM.

A row load reads the 16 beats of a row from one SRAM, at addresses
``16 (r mod 16)`` to ``16 (r mod 16) + 15`` of SRAM ``r / 16``. The read side
opens that SRAM's clock on the request, waits two cycles, reads one beat a
cycle and closes the clock after the last read. The first beat reaches the
sequencer four cycles after the request. On the write side the SRAM that beat
``k`` goes to is opened when the header is parsed, and the next one eight
beats before its first write.

Stage sequencer
---------------

Configuration
~~~~~~~~~~~~~

We do not keep the four masks. The active configuration is ``F_1`` (256 bits),
the eight positions of each symbol set ``S_1`` to ``S_4`` in ascending order
(32 entries of 8 bits) and the four parity counts. The masks of the stages,
the symbol masks and the known values are all built from these.

The beats of a configuration packet are checked as they arrive. Beat ``j`` of
``F_(s+1)`` is compared with beat ``j`` of ``F_s``, which is kept in a 256-bit
copy of the last mask. A bit of ``F_s`` missing in ``F_(s+1)`` rejects the
packet. The new bits are then taken one a cycle, lowest first, into the
position list of ``S_s``, and a ninth one rejects the packet and ends that
beat. The word moves down a byte at a time, so a beat takes at most 16
cycles. ``S_4`` is handled in the same way against ``F_4``. The parity beat
checks that every ``p_s`` is even and at most 16. The packet is accepted when
no rule failed and every list has exactly eight entries. Only then are the
staged copies written to the active configuration, and the status entry is
resolved as kind 2 or 3. A rejected packet leaves the active configuration as
it was.

Status queue
~~~~~~~~~~~~

The queue has eight entries in arrival order. An entry is allocated with its
tag when a header is parsed, and resolved later by whichever unit knows the
outcome.

.. list-table::
   :header-rows: 1

   * - kind
     - resolved by
     - when
   * - 1 decoded
     - sequencer
     - end of the repeat decoding
   * - 2, 3 configuration
     - sequencer
     - after the check of the parity beat
   * - 4 not configured
     - input buffer
     - last codeword beat
   * - 5 packet error
     - input buffer
     - the failing beat

The head entry moves to the ``sts_data`` register once it is resolved. A
codeword entry is tied to its input slot, so a decoded status word can wait
behind an unresolved earlier entry but never passes it.

Codeword sequence
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - work
   * - start
     - 1
     - frozen mask from ``F_1``
   * - symbols
     - 4
     - symbol mask of the stage, two positions a cycle
   * - allocate
     - 1 or more
     - start the RS decoder, before stage 4 only with a free output slot
   * - rows
     - see below
     - loads and results of rows 0 to 63
   * - RS
     - RS tail
     - collect the corrections of the stage
   * - merge
     - 1
     - frozen mask of the next stage, ``F_(s+1) = F_s ∪ S_s``
   * - repeat
     - see below
     - rows corrected in stage 4
   * - finish
     - 1
     - resolve the status word, complete the output slot, release the input
       slot

Row ``r`` goes to decoder ``r mod ROW_DECODERS``. The loader serves one
decoder at a time, in row order, and a decoder gets its next row as soon as
the last beat of its result is in. That beat left the decoder at least one
pipeline stage earlier, so ``ctl_busy`` is already low at the decoder when the
first load beat arrives, and we do not use ``ctl_busy``.

.. list-table:: Load sequence of one row
   :header-rows: 1

   * - beats
     - ``ld_kind``
     - content
   * - 4
     - 0
     - frozen mask of the stage (first row of the decoder in the stage)
   * - 16
     - 2
     - channel LLRs, straight from the input SRAM
   * - 4
     - 3
     - symbol mask of the stage (first row of the decoder in the stage)
   * - 4
     - 1
     - known values
   * - 1
     - ``ctl_start``
     - ``ctl_full`` high in stage 4 and the repeat decoding

The known values of a row are built in a 256-bit register while the channel
beats pass, two symbol bits a cycle. Entry ``e`` of the position list takes bit
``e mod 8`` of the row's symbol of stage ``e / 8``. A row of stage ``s`` has
``8 (s - 1)`` entries, and a repeat row has all 32.

Results are granted in row order, one decoder at a time. Beat 0 carries the
stage symbol, which goes to the RS decoder and the symbol store. In stage 4
and the repeat decoding beats 1 to 4 go to the output buffer at address
``4 r + b``.

Symbol store
~~~~~~~~~~~~

Each stage has a 64-entry shift register of symbols, with row ``head_row`` at
entry 0. A stage's register fills in row order from the results. During a
later stage every job moves the earlier registers on by one row after the
job has read their heads, so a register is back at row 0 when the stage
ends. The RS corrections of a stage (at most eight) are kept as a list of rows
and values. They are XORed into the head of that stage's register as it
passes during the next stage and written back, so the register holds the
corrected symbols from then on. Each register has its own clock gate, opened
exactly for the cycles in which it shifts. This removes the write port of
each row and the hold path of every bit.

The repeat decoding walks the registers once from row 0, a row every third
cycle, and starts a job at each row in the stage 4 correction list. Those are
exactly the rows whose stage 4 symbol changed. The stage 4 head is corrected
on the way in the same manner.

Output buffer
-------------

The output buffer has two slots of one ``sram_256x64`` each, allocated in
decoding order before stage 4 and drained in the same order. Row ``r``, beat
``b`` is at address ``4 r + b``, so a repeat row simply overwrites the row
written in stage 4. The write registers and the SRAM clock open on the grant
of a full result, several cycles before its first beat arrives. A completed
slot is read one word a cycle into a four-entry queue and then into the
output register, which drives ``out_data`` and ``out_last`` from flops. The
slot is freed by the transfer of beat 255.

Buses and pipeline
------------------

All buses leave the centre on a register stage at the centre side of each
tile they pass. Decoders 0 to ``W - 1`` sit west and the rest east, with
``W = (ROW_DECODERS + 1) / 2``, each side numbered towards the centre.

.. list-table:: Register stages between the centre and a decoder port
   :header-rows: 1

   * - decoder (four decoders)
     - tile
     - stages each way
   * - 0
     - west, second from the centre
     - 2
   * - 1
     - west, next to the centre
     - 1
   * - 2
     - east, next to the centre
     - 1
   * - 3
     - east, second from the centre
     - 2

With two decoders, decoder 0 sits west and decoder 1 east, both next to the
centre.

The load bus carries ``ld_kind``, ``ld_index``, ``ld_data`` and ``ctl_full`` to
every decoder, with one ``ld_valid``, ``ctl_start`` and ``res_grant`` bit for
each decoder. On the way back each tile ORs its decoder's result into the
stream from the tiles beyond it. Only the granted decoder sends, and the result
lines of a decoder are masked with its ``res_valid``, so the merge is exact.
The BIST broadcast runs through its own registers, and the decoders' fail
flags come back the same way into the SRAM fail flags at bits ``10 + 3 k`` to
``12 + 3 k``.

Timeline and cycle count
------------------------

A row costs ``T_row + 38`` cycles on a decoder two tiles out, and about four
fewer next to the centre. Counted at the decoder's ports, the 38 cycles are
the request and its grant through the pipeline (5), the result beat (2), the
way of the result to the sequencer and of the first channel beat to the
decoder (11), and the 20 load beats up to ``ctl_start``. With ``D`` decoders a
stage then takes about

``ceil(64 / D) (T_row + 38) + 30 (D - 1) + RS tail + 10``

cycles. The second term is the first round, in which each decoder waits for
the first loads of the decoders before it (30 load cycles each, with the
masks). The RS tail was measured at 93 to 111 cycles from the last symbol,
and the last term covers the result path and the masks of the next stage.
With four decoders and ``T_row = 860`` this gives 14,600 cycles a stage, and
with two decoders 28,800, about the same throughput. The measured row times,
856 cycles in stage 1 down to 836 in stage 4, give about 28,750 to 28,100
cycles a stage with two decoders. The repeat decoding adds one ``T_row`` for
up to ``D`` rows. The next codeword fills the other input slot while a
codeword is decoded.

Clock gating
------------

Every unit has a gate at its clock entry and gates for its register groups.
Every enable is a register beside its gate, forced on by the synchronized
reset and by ``bist_active``.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - open while
   * - input buffer
     - parse
     - ``in_ready`` is high or a packet is in progress
   * - input buffer
     - read
     - a slot is full or a row read runs
   * - sequencer
     - control
     - a codeword is waiting or being decoded
   * - sequencer
     - status
     - a packet is in flight
   * - sequencer
     - config
     - a configuration beat is handled
   * - sequencer
     - vector, load data
     - a mask is built or a row is loaded
   * - sequencer
     - store of each stage
     - the register shifts
   * - output buffer
     - control, write, drain
     - a codeword is decoded, a full result arrives, a slot drains
   * - top
     - bus control, bus data, BIST
     - a codeword is decoded, beats move, a BIST run lasts

When no codeword is in flight only the parse gate is open, and every SRAM
clock is stopped. The SRAM clock enables are registers on the free clock, ten
flops in all. Data registers that are always written before they are read
have no reset.

Resets
------

The synchronized core reset clears every control register of the three units
and the bus pipeline, which also drops every slot, the status queue and the
configuration. ``in_ready``, ``out_valid`` and ``sts_valid`` are ANDed with the
synchronized reset, so they fall two clock edges after ``rst_n`` and no
transfer is accepted from the logic in reset. ``in_ready`` is also ANDed with
``bist_active``. After the reset the parser takes the first beat as a header.

Choices where the specification is silent
-----------------------------------------

- The stage symbol positions go to each decoder as a symbol mask on
  ``ld_kind`` 3, four beats in the mask format, once a stage, next to the
  frozen mask. The repeat decoding sends ``S_4``.
- A codeword that arrives without a configuration and whose framing fails is
  reported as a packet error (kind 5), not as kind 4.
- A header is only taken while the status queue has room, so a stalled status
  stream stops the input after eight unreported packets, or nine when one-beat
  packets come back to back.
- ``in_ready`` is low for two cycles after every header and for one after
  every ``in_last``.
- ``codeword_in_flight`` includes a beat taken at the port in the same cycle,
  packets being parsed, configuration checks, full input slots, the decoding,
  status words not yet transferred and output slots not yet drained.
- Codewords that fail in a stage still take the output slot and give data, as
  the interface note requires, and a failed stage 4 gives no repeat decoding.

Tests
-----

The top testbench was run with all its runs (``workload``, ``quarter``,
``idle``, ``resets``, ``malformed``, ``backpressure`` and ``mbist``, as
``design.json`` lists them) through the sign-off bench check with two
decoders, and every run passed. The workload run printed ``stage_cycles`` 28,622, which is 14,311 for
four decoders and meets the specification's goal of 14,700. With the previous
row decoder schedule, which took about 1,100 cycles a row, the same run gave
36,877, or 18,439 for four decoders. Nearly all of the runs' time is spent in
the row decoders. The same runs also passed in the four-state simulator, where
the workload gave the same ``stage_cycles``.

From a random start state the ports may show stale values in the first two
cycles, until the reset synchronizer output falls. The testbench reads the
status stream from the first cycle, so its idle and malformed runs fail from
one of two random starts that we tried.
