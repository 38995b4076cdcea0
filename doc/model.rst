Reference model
===============

The reference model predicts everything the block shows at its stream ports:
for a sequence of input beats it gives the status words in arrival order and
the output beats of every decoded codeword. It is bit-true to the
specification, so the testbench compares every decided bit and every status
field. It is written in Python and lives in ``model/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``juneberry_model.py``
     - packet parsing and framing errors, configuration checks, the four stages,
       repeat decoding, output beats and status words
   * - ``polar.py``
     - polar encoder, reliability order and the bit-true SCL row decoder
   * - ``rs.py``
     - GF(2^8) and the Reed-Solomon stage codes
   * - ``channel.py``
     - BPSK/AWGN channel, 4-bit LLR quantization and the noise-edge search
   * - ``gen_cases.py``
     - the testbench cases in ``tests/cases/``
   * - ``path_faults.py``
     - the row decoder's partial-sum build per slot, with one stuck bit
   * - ``gen_path_rows.py``
     - the rows of the ``paths`` run, in ``tests/cases/paths/rows.txt``
   * - ``test_model.py``
     - self-tests of the model

What the model computes
-----------------------

``Block`` takes ``(in_last, in_data)`` beats and parses packets exactly as the
interface note states. A header that fails, an early ``in_last`` or a beat at
the stated length without ``in_last`` gives one packet error, and the parser
drops beats through the next ``in_last``. A complete configuration packet is
checked and, when accepted, replaces the configuration for every later
codeword. A complete codeword packet is reported as not configured when no
configuration has been accepted since the last reset, and is decoded
otherwise. ``Block.reset`` is the core reset: it clears the configuration and
the parser, and a packet that was in progress gives nothing.

A codeword is decoded in four stages. Stage s decodes each of the 64 rows with
``polar.decode_row``, using the frozen set ``F_s`` and the known values of
``S_1`` to ``S_(s-1)`` from the corrected symbols of the earlier stages. The
decided stage symbols then go through ``rs.decode`` with ``p_s`` parity
symbols. The stage 4 rows give the output, except that every row whose stage 4
symbol was changed by the correction is decoded once more with ``F_4 ∪ S_4``
frozen and replaces its output row. Decoding is lazy, so a codeword whose
result is never asked for (one lost at a reset) costs nothing.

The model is slow. A row takes about 30 to 45 ms, and a codeword needs 256
row decodes and its repeats, so ``decode_codeword`` takes a ``starmap``
argument and the generator passes a pool of four processes.

Frozen sets
-----------

We order the 256 positions by their Bhattacharyya parameter at a design SNR of
2 dB and move the rate by freezing more or fewer positions of that one order,
as in "Rate-Adaptive Concatenated Polar-Staircase Codes for Data Center
Interconnects", section 2. ``Configuration.from_order(size, parity)`` takes the
``size`` least reliable positions as ``F_1`` and the next four groups of 8 as
``S_1`` to ``S_4``.

.. list-table::
   :header-rows: 1

   * - name in ``gen_cases.py``
     - ``|F_1|``
     - data positions
     - parity counts
     - used by
   * - ``REFERENCE``
     - 24
     - 200
     - 16, 12, 8, 8
     - workload, quarter, idle, rs_limits
   * - ``LIGHT``
     - 150
     - 74
     - 16, 12, 8, 8
     - the other runs
   * - ``BLOCKED``, ``BLOCKED_WIDE``, ``BLOCKED_HALF``
     - 150, 140, 136
     - 74 to 88
     - (16, 16, 16, 16), (16, 16, 14, 14), (14, 14, 12, 12)
     - the decoded codewords of the light runs

We use a light configuration wherever a run only needs codewords that decode,
because most of its row is frozen and the row decoder takes an all-frozen
subtree in one step, which keeps those runs short in simulation.

Channel and quantization
------------------------

A row is encoded as ``x = u F^(⊗8)``, and each code bit is sent as BPSK (bit 0
as +1) with Gaussian noise of standard deviation sigma. The received value
``y`` becomes the 4-bit LLR ``floor(4 y + 0.5)``, clamped to -8 and 7. The
scale is 4 steps per unit of amplitude, so a noiseless bit gives ±4 and the
quantizer saturates only on strong samples.

A codeword is made from random rows. For each stage, the data symbols of rows
0 to ``63 - p_s`` are random, ``rs.encode`` gives the parity rows, and the
symbol bits are placed at the positions of ``S_s`` (bit 0 at the lowest
position). Base-frozen positions are 0, and data positions are random.

Codewords at the noise edge
---------------------------

A codeword is at the noise edge when every stage corrects at least one symbol
and no stage fails. ``channel.EdgeSearch`` starts at sigma 0.47 for the
reference configuration and tries one codeword at a time. A trial that fails a
stage lowers sigma by 2%, and a trial with a stage that corrects nothing
raises it by 2%. The first trial at the edge is kept. A trial stops at the
first stage that settles it, to save decoding time.

The edge is narrow. In a trial of eight codewords at sigma 0.45, stage 1 had 3
to 9 symbol errors, two codewords failed from stage 1 or 2 on, and four had no
stage 4 error at all. Every trial codeword that failed a stage also failed all
later ones, because the uncorrected symbols become wrong known values.

The light configuration has no usable edge. At ``|F_1| = 150`` four codewords
at sigma 0.8 gave at most one symbol error, at sigma 1.0 two of four failed
every stage, and at 1.15 all four did. The decoded codewords of the light runs
therefore use the blocked configurations, which take aligned blocks in the
second half of the row first, so that symbol positions form all-frozen nodes
with known values after the list has forked. They get sigma 0.7 and five to
seven contradictory rows (LLRs drawn from -5 to 5), which keep the eight paths
close in metric, and are kept when every stage corrects and none fails.

Codewords with chosen error counts
----------------------------------

An erased row has every LLR at 0. Every penalty is then 0 and the ranking
keeps the lowest candidate on a tie, so the best path decides 0 at every data
position in every stage. The stage s symbol of an erased row is therefore
wrong exactly when its true value is not 0. We erase ``e_1`` rows among the
rows that are data rows in every stage, and give the ``k``-th of them a
nonzero data symbol in stage s only when ``k < e_s``. The other rows get quiet
noise (sigma 0.30 at the reference configuration), and the generator keeps a
codeword only when the model's decided symbols differ from the sent ones in
exactly ``e_s`` rows of every stage.

A row whose channel comes from a different ``u`` (a wrong symbol decided with
confidence) does not give separate counts a stage. In a trial at the reference
configuration with four such rows carrying a different ``S_1`` symbol, the
counts were (4, 4, 4, 3), (4, 4, 4, 4) and (4, 4, 3, 3), because the
corrected known values then disagree with the channel in the later stages.

List paths and their partial sums
---------------------------------

The model keeps the row decoder's path slots. At a data leaf the 16
candidates (two a slot) are ranked by metric, the lower candidate index
(2 x slot + bit) first on a tie, and slot j takes the candidate of rank j. A
frozen leaf or an all-frozen node leaves every path in its slot. The g-function
of slot k takes the code bits of the left sibling of the path that slot k holds
when the right node is entered, so a slot of the model is a slot of the RTL at
every build.

For a right node of 32, 64 or 128 leaves the row decoder builds the left
sibling's code bits from memory, eight at a time. Chunk c of the sibling is the
XOR of the encoded segments of every chunk c' that contains c as a bit mask.
The last segment is still in flops, and the build takes the others in rising
order, two a cycle: the first from the partial-sum memory, already encoded, and
the second from the path memory, encoded on arrival. The second terms are these:

.. list-table::
   :header-rows: 1

   * - sibling
     - chunk: segments taken from the path memory
   * - 32 leaves (4 chunks)
     - 0: 1
   * - 64 leaves (8 chunks)
     - 0: 1, 3, 5. 1: 3. 2: 3. 4: 5
   * - 128 leaves
     - chunks 8 to 15 as a sibling of 8 chunks; chunk c below 8 is the first
       quarter's chunk c, kept from the build for the right node at 64, XOR
       the built chunk c + 8

``model/path_faults.py`` follows this schedule, and ``FaultyDecoder`` holds
one bit of one slot's encoded path-memory term at a fixed value (8 slots, 8
bits and 2 values, 128 faults). Where a second term of chunk c has that bit at
the other value, the bit of chunk c in that slot's g operand is flipped, and a
flip made in the build at 64 goes on with the path that descends from that slot
into the right node of 128. The g operand passes through ``_g_operand`` in
``polar.RowDecoder``, which returns it unchanged, so the decoder without a
fault decides as before and every case file regenerates unchanged.

Rows for each path slot
-----------------------

In a row from the channel the path that is finally decided nearly always sits
in slot 0 at every build, so a fault in another slot changes nothing. In 84
noise rows of a first trial (reference and light configurations, sigma 0.45 to
1.0) the faults shown were almost all in slot 0, a few in slots 1 to 3 and none
in slots 4 to 7.

``model/gen_path_rows.py`` draws rows on an erasure channel instead. A random
set of channel positions gets LLR 0 and the rest get 2 to 7 with the sign of
the code bit. A leaf is then erased when either position below an f node is
erased, or both below a g node. An erased data leaf gives every path the same
metric, so the list takes the extensions in candidate order, and after three
such leaves slot j holds the path whose three bits spell j. The generator sets
the row's bits at the erased leaves of one stage to 0, except three in a row,
which spell a random slot. A draw is used when the model decides it right in
all four stages of ``REFERENCE`` (the stage symbol, and in stage 4 the whole
row). Every fault of a slot that holds the row's own path at some build is
then tried in the four stages, and a fault is shown when a stage symbol or the
stage 4 row changes. A greedy cover of the 40,000 draws (seeds 1 to 40,000)
keeps 23 rows, written to ``tests/cases/paths/rows.txt`` with their seeds and
the faults each one shows. The run took 31 minutes on 14 processes, and
``--report`` counts the faults of the committed rows in a second. After two
variants of the draw were tried and undone, the 23 kept seeds were drawn again
with the committed generator and gave the same rows and faults. The whole run
of 40,000 draws was not repeated.

The 23 rows show 102 of the 128 faults in the model. The rows that show each
fault, for bits 0 to 7 stuck at 0 and at 1:

.. list-table::
   :header-rows: 1

   * - slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 23/23
     - 23/23
     - 23/22
     - 22/23
     - 23/23
     - 23/23
     - 23/22
     - 23/22
   * - 1
     - 6/8
     - 2/6
     - 6/4
     - 5/5
     - 6/6
     - 5/6
     - 7/3
     - 2/5
   * - 2
     - 3/1
     - 3/5
     - 3/2
     - 4/4
     - 1/2
     - 1/2
     - 2/5
     - 2/2
   * - 3
     - 2/2
     - 1/3
     - 2/1
     - 2/3
     - 2/2
     - 2/1
     - 1/1
     - 2/2
   * - 4
     - 2/1
     - 1/1
     - 1/1
     - 0/1
     - 2/1
     - 1/1
     - 1/1
     - 2/1
   * - 5
     - 0/2
     - 0/1
     - 0/0
     - 1/1
     - 2/1
     - 1/0
     - 1/2
     - 0/1
   * - 6
     - 1/1
     - 1/3
     - 1/1
     - 2/3
     - 1/0
     - 0/0
     - 1/2
     - 1/1
   * - 7
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0
     - 0/0

The 26 faults that no row shows are bit 3 stuck at 0 in slot 4, bits 0, 1, 2
and 7 stuck at 0 and bits 2 and 5 stuck at 1 in slot 5, bit 4 stuck at 1 and
bit 5 at both values in slot 6, and all 16 of slot 7. A path in slot 7 is the
last of eight tied paths, so the next erased data leaf drops it, and it stays
in the list only when the frozen leaves remove the other seven first, which
these draws seldom gave. That is our reading of the draws, not a measurement.
A variant of the draw that favoured the higher slots, and in half the draws
spelled the slot with the last three erased leaves, showed 5 faults of slot 7
in 30,000 draws but 69 of the 128 in all, and was not kept.

Cases
-----

The testbench has since merged some runs: the cases of ``core_reset`` and
``tap_reset`` run in ``resets``, and those of ``config_change`` and
``rs_limits`` in ``backpressure``, where the codewords with chosen error
counts now take their errors from contradictory rows. The runs and their cases as
they stand are in the verification note, and ``model/gen_cases.py`` is their
generator. The table below gives the cases as they were first written.

.. list-table::
   :header-rows: 1

   * - run
     - phases
     - codewords decoded
     - construction
   * - workload
     - 1
     - 2
     - noise edge, reference
   * - quarter
     - 1
     - 1
     - noise edge, reference
   * - idle
     - 1
     - 0
     - reference configuration only
   * - core_reset
     - 2
     - 1
     - light, codeword A is lost at the reset and the rest of B is a packet error
   * - tap_reset
     - 1
     - 1
     - light, four configurations ahead of the codeword
   * - config_change
     - 1
     - 2
     - light and light alternate, one codeword not configured, six rejected configurations
   * - malformed
     - 1
     - 1
     - light, six packet errors
   * - rs_limits
     - 1
     - 2
     - reference, erased rows at ``t_s`` and ``t_s + 1``
   * - backpressure
     - 2
     - 1
     - light, phase 1 is a configuration only
   * - mbist
     - 3
     - 1
     - light, phases 0 and 2 are a configuration only

The rejected configurations in config_change break one rule each: ``p_2 = 18``,
an odd ``p_3``, ``S_4`` inside ``F_4``, ``S_4`` with 7 positions, ``F_2``
missing a position of ``F_1``, and ``F_2`` with 9 more positions than ``F_1``.
The packet errors in malformed are a bad check (tag 0), type 3, a configuration
with length 20, a codeword cut short after 300 data beats, a codeword header
with ``in_last``, and a configuration whose 21st data beat lacks ``in_last``.
Some configurations set the ignored bits of the parity beat. Tags are unique
within a run.

The last generator run gave these stages (errors are decided symbols that
differ from the sent ones, wrong rows are output rows that differ from the sent
rows). Erased rows always come out wrong, and a repeat decoding can leave
wrong data bits in a row whose symbols were right.

.. list-table::
   :header-rows: 1

   * - codeword
     - sigma
     - symbol errors by stage
     - failed stages
     - wrong rows
   * - workload 0 and 1
     - 0.4696, 0.4692
     - (7, 3, 2, 1), (5, 2, 1, 1)
     - none
     - 1, 0
   * - quarter
     - 0.4700
     - (8, 5, 1, 1)
     - none
     - 0
   * - light codewords (7)
     - 0.85
     - (2 to 4, 2 to 3, 1 to 2, 1)
     - none
     - 2 each
   * - rs_limits ``t_s``
     - 0.30
     - (8, 6, 4, 4)
     - none
     - 8
   * - rs_limits ``t_s + 1``
     - 0.30
     - (9, 7, 5, 5)
     - all four
     - 9

Regenerating the cases
----------------------

From the repository root, pinned to four cores::

    taskset -c 0-3 python3 model/gen_cases.py
    taskset -c 0-3 python3 -m pytest -q model/test_model.py

The generator takes run names to write only those, ``--processes`` and
``--output``. It is deterministic, so a run that changes no model file gives
identical files. The whole set took about 100 s on four cores, and the
self-tests about 6 s. The generator stops with an error when a workload or
quarter codeword is not at the noise edge, or when the status kinds of
workload, core_reset, tap_reset, config_change, malformed, backpressure and
mbist, or the failure bits of rs_limits, differ from what the run is built
for. It prints the table above.

Each self-test also runs its check on a wrong input and expects it to fail.
