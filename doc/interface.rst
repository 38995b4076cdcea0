Juneberry-ecc interface
=======================

Juneberry-ecc takes soft-decision codewords and configuration packets on one
64-bit valid/ready stream, and returns the decoded bits on a second 64-bit
stream and one status word per packet on a third. This note gives everything
that can be seen at the ports and the TAP registers. The numbers that a
testbench needs are given here once.

Ports
-----

All stream ports belong to ``clk``. A transfer takes place on a rising edge of
``clk`` where both valid and ready are high. A source keeps its data stable while
valid is high and ready is low, and never drops valid before the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.05 GHz in func and mbist mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, at least 8 ``clk`` cycles
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - south
     - input stream handshake
   * - ``in_data``
     - in
     - 64
     - south
     - header or data beat
   * - ``in_last``
     - in
     - 1
     - south
     - marks the last beat of a packet
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - north
     - output stream handshake
   * - ``out_data``
     - out
     - 64
     - north
     - decided bits
   * - ``out_last``
     - out
     - 1
     - north
     - last beat of a codeword
   * - ``sts_valid``, ``sts_ready``
     - out, in
     - 1
     - north
     - status stream handshake
   * - ``sts_data``
     - out
     - 32
     - north
     - status word
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - west
     - IEEE 1149.1 test access port, ``tck`` at up to 50 MHz
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - west
     - test data out and its enable, changing on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - west
     - 1 in scan shift and capture, 0 in functional and BIST operation
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - west
     - 16 scan chains: 0 to 3 in the top, six in each row decoder (4 to 9
       and 10 to 15)

``clk`` and ``tck`` are asynchronous to each other.

Input packets
-------------

Every packet starts with a header beat. The header is followed by exactly
``length`` data beats, and ``in_last`` is high on the last beat of the packet
only.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63:60
     - type
     - 1 configuration, 2 codeword
   * - 59:48
     - length
     - data beats after the header: 21 for a configuration, 1024 for a codeword
   * - 47:32
     - tag
     - returned in the packet's status word
   * - 31:8
     - reserved
     - any value, covered by the check
   * - 7:0
     - check
     - ``0xA5`` XOR the seven bytes in bits 63:8

A header is valid when its check matches, its type is 1 or 2, and its length is
the length of its type.

Codeword packet
~~~~~~~~~~~~~~~

A codeword has 64 rows of 256 channel LLRs. Data beat ``k`` (0 to 1023) holds
row ``k / 16`` and positions ``16 (k mod 16)`` to ``16 (k mod 16) + 15`` of that
row. Position ``16 (k mod 16) + i`` is in bits ``4 i + 3`` to ``4 i``. An LLR is a
4-bit two's complement number from -8 to 7, and a positive value favours the
code bit 0.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - data beats
     - content
   * - 0 to 3
     - frozen mask ``F_1``
   * - 4 to 7
     - ``F_2``
   * - 8 to 11
     - ``F_3``
   * - 12 to 15
     - ``F_4``
   * - 16 to 19
     - stage 4 symbol mask ``S_4``
   * - 20
     - parity counts: ``p_1`` in bits 4:0, ``p_2`` in 12:8, ``p_3`` in 20:16, ``p_4`` in 28:24, other bits ignored

Each mask takes four beats. Beat ``j`` of a mask holds positions ``64 j`` to
``64 j + 63``, position ``64 j + i`` in bit ``i``. A set bit freezes the position.

The configuration is accepted when all of the following hold, and rejected
otherwise:

- ``F_s`` is a subset of ``F_(s+1)`` and ``F_(s+1)`` has exactly 8 more
  positions than ``F_s``, for s = 1, 2, 3;
- ``S_4`` has exactly 8 positions and none of them is in ``F_4``;
- every ``p_s`` is even and at most 16.

The symbol set of stage s is ``S_s = F_(s+1) \ F_s`` for s = 1, 2, 3, and
``S_4`` as sent. Bit ``b`` of a stage symbol is the decided bit at the ``b``-th
lowest position of ``S_s`` (bit 0 at the lowest).

Output stream
-------------

A decoded codeword gives 256 beats. Beat ``k`` holds row ``k / 4``, decided bits
``u`` at positions ``64 (k mod 4)`` to ``64 (k mod 4) + 63``, position
``64 (k mod 4) + i`` in bit ``i``. Every position is given, frozen ones included.
``out_last`` is high on beat 255.

Status stream
-------------

Every packet gives exactly one status word, in the order in which the packets
arrived.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - kind: 1 decoded, 2 configuration accepted, 3 configuration rejected,
       4 codeword not configured, 5 packet error
   * - 27:24
     - Reed-Solomon failure of stage 4 to 1 (bit 24 is stage 1); decoded codewords only, 0 for other kinds
   * - 23:16
     - symbols corrected over the four stages; decoded codewords only, 0 for other kinds
   * - 15:0
     - tag of the packet's header, 0 for a packet error whose header failed its check

A codeword with status kind 1 gives its 256 data beats. No other kind gives data.
Codewords leave the output stream in arrival order.

Packet errors
~~~~~~~~~~~~~

A header that is not valid, an ``in_last`` before the stated length, or a beat
at the stated length without ``in_last`` is a packet error. The input then drops
every beat through the next ``in_last`` (the failing beat included), and one
status word of kind 5 is queued. A codeword that fails this way gives no data.

The tag of a packet error is the header's tag when the header passed its check,
and 0 otherwise. A valid header that carries ``in_last`` is an early ``in_last``.
A codeword with a framing error is reported as a packet error even while no
configuration is loaded, and a packet cut off by a core reset gives no status
at all.

Ordering and shared resources
-----------------------------

The input buffer holds two codewords. A header waits (``in_ready`` low) only
while seven or more packets are unreported besides one whose status word is
offered on ``sts_data``, and for two cycles after that, or while the previous
configuration is still being checked, which ends at most 18 cycles after that
configuration's last beat. Besides that, ``in_ready`` is low for one cycle
after every ``in_last`` and two after every header, during a BIST run, and
during a core reset until the third ``clk`` edge after ``rst_n`` rises. A
header offered right after a one-beat packet, three cycles after that packet's
header, is judged before that packet counts, so it can be taken with seven
held, and nine packets can then be unreported. A codeword's data beats wait
until a slot is free.

A configuration's data beats wait until every earlier codeword has completed
decoding, and the new configuration then applies to every later codeword. A
rejected configuration leaves the old one in force. A codeword that arrives
while no configuration has been accepted since the last core reset is read in
full and reported as kind 4.

The output buffer holds two decoded codewords. When both are full, decoding of
the next codeword waits before its last stage.

Decoding
--------

A row is a polar code of length 256 with ``x = u F^(⊗8)`` in natural order. The
specification gives the bit-true successive-cancellation list decoder and the
Reed-Solomon codes of the four stages. Stage s decodes every row with the
frozen set ``F_s``. After the stage, the Reed-Solomon code of the stage corrects
the 64 stage symbols, one a row, and later stages treat them as frozen bits
with known values. After stage 4 every row whose stage 4 symbol was corrected
is decoded once more with ``F_4`` and ``S_4`` frozen, and its output row is
replaced.

Resets
------

``rst_n`` resets the ``clk`` domain alone. It is synchronized in both
directions, so the ports change in step with ``clk``. Two to three ``clk`` edges
after ``rst_n`` falls, ``in_ready``, ``out_valid``, ``out_last`` and ``sts_valid`` go
low and stay low while the reset is held. Every codeword in the buffers is lost, no status
word is given for it, and the configuration is cleared. The first beat accepted
after the reset is taken as a header. ``rst_n`` must be low for at least 8
``clk`` cycles. The TAP keeps working during a core reset.

``trst_n`` resets the TAP alone, asynchronously. While it is low ``tdo_en`` is
low, and the streams go on. A BIST run that is in progress completes, and its
result is lost.

TAP
---

The instruction register has 4 bits and captures ``0001``. After a TAP reset
the instruction is IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, ``0x1EC00001``
   * - MBIST_START
     - 1000
     - 1 bit; Update-DR with 1 requests a BIST run
   * - MBIST_STATUS
     - 1001
     - 32 bits, captured in Capture-DR
   * - BYPASS
     - 1111 and every other code
     - 1 bit

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - field
   * - 31
     - request pending: a request has been made and not yet answered
   * - 30:28
     - result: 0 none, 1 pass, 2 fail, 3 refused, 4 aborted
   * - 27:25
     - zero
   * - 24:0
     - fail flag of each SRAM, from the last run (unused bits zero)

A BIST run is granted only when no codeword is in flight, that is, when no
packet header has been accepted whose data beats, status word or output beats
have not all been transferred, and the input is not still dropping the beats of
a failed packet. Otherwise it is refused (result 3) and nothing changes. From
the cycle in which the run is granted, ``in_ready`` is low until the run ends.
The run is March C- on every SRAM. It leaves the buffers empty and the
configuration unchanged.

A core reset during a run aborts it. A request that is not yet answered when a
core reset ends, or whose synchronized copy at the BIST controller rises within
three ``clk`` cycles after the synchronized reset ends (two ``clk`` edges after
``rst_n`` rises), is answered with result 4 and fail flags 0, and starts
nothing. An answer given before a core reset stands: the reset changes neither
its result nor its flags, and the TAP takes it as given. An MBIST_START update
while a request is pending is ignored. A TAP reset by ``trst_n`` clears
MBIST_STATUS to 0; Test-Logic-Reset entered through TMS leaves it as it was.

.. list-table:: SRAM fail flags
   :header-rows: 1

   * - bits
     - SRAM
   * - 7:0
     - input buffer, slot A in 3:0 and slot B in 7:4
   * - 9:8
     - output buffer slots A and B
   * - 10 + 3 k
     - row decoder ``k`` tree memory
   * - 11 + 3 k
     - row decoder ``k`` partial-sum memory
   * - 12 + 3 k
     - row decoder ``k`` path memory

Scan
----

With ``test_mode`` high the core reset is taken from ``rst_n`` directly and
every clock gate is opened by ``scan_en``. Chains run from ``scan_in[i]`` to
``scan_out[i]``. The TAP flops and the reset synchronizer flops are not scanned
(the TAP must keep its state while the core is tested, and the synchronizers
are bypassed in test mode).
