Reed-Solomon stage decoder
==========================

The Reed-Solomon stage decoder (``rs_decoder``) corrects the 64 stage symbols
of a codeword after each stage. It takes the symbols as the row decoders
return them, builds the syndromes on the fly, and once row 63 is in runs an
inversionless Berlekamp-Massey (BM) step, a Chien search over the 64 rows and
Forney's formula. Its ports are those of the specification's Reed-Solomon
decoder port table, and its arithmetic and failure rule are those of the
specification's Reed-Solomon decoding section. The reference is
``model/rs.py``.

Field and code
--------------

We work in GF(2^8) with the polynomial 0x11D and ``α = 2``. The stage code is
a Reed-Solomon code of length 255 shortened to 64 symbols, with ``p`` parity
symbols and ``t = p / 2``. Because of the shortening, a locator that BM
accepts can have roots at positions 64 to 254, which belong to no row. Such a
locator finds fewer than ``L`` roots in the 64 rows and the stage fails.

Every product is a full 8 x 8 multiply with a flat reduction of the terms of
``x^8`` to ``x^14``. Multiplies by a power of ``α`` are constant and reduce to
a few XOR gates.

Pipeline
--------

The start, parity and symbol inputs are registered in front of the unit's
clock gate. Everything else runs on the gated clock. The phases are:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - work
   * - collect
     - one a symbol
     - ``S_j = S_j α^j + c_r`` for ``j`` = 1 to 16, rows in order 0 to 63
   * - load
     - 1
     - ``Λ = 1``, ``B = 1``, ``γ = 1``, ``L = 0``
   * - BM
     - 2 a syndrome
     - discrepancy from a window of eight syndromes, then
       ``Λ = γ Λ + δ x B`` and the length update
   * - check
     - 1
     - length test ``L ≤ t``; ``L = 0`` ends the stage at once, with success
   * - Omega
     - ``L``
     - ``Ω_i`` for ``i`` below ``L``, on the discrepancy datapath
   * - Chien
     - 1 + 64
     - scale ``Λ_i`` by ``α^(-63 i)`` and ``Ω_i`` by ``α^(-63 (i + 1))``, then one
       row a cycle, rows 0 to 63
   * - Forney
     - 2, overlapped
     - inverse table, then one multiply, into an 8-entry root buffer
   * - decide
     - 3
     - drain the Forney stages, compare the root count with ``L``
   * - emit
     - ``L``
     - one correction a cycle from the root buffer
   * - finish
     - 1
     - ``done`` with ``failed`` and ``corrected_count``

The nine BM multipliers are shared. Each takes one coefficient ``Λ_i`` and
multiplies it by ``γ`` in the update cycle, or by its syndrome from the
window in the discrepancy and Omega cycles. Eight more multiply ``δ`` by
``B``, and one serves Forney, so the unit has 18 general multipliers.

During the Chien search ``Λ_i`` and ``Ω_i`` are scaled in place, so that at
row ``r`` the register sums give ``Λ(X^-1)``, the odd part
``X^-1 Λ'(X^-1)`` and ``X^-1 Ω(X^-1)`` with ``X = α^(63 - r)``. The error
value is then the quotient of the last two, and no separate derivative is
formed.

Only 9 coefficients of ``Λ`` and 8 of ``B`` are kept. BM keeps the degree of
``Λ`` at or below ``L``, so the truncation is exact whenever ``L ≤ 8``, and a
larger ``L`` fails the length test in any case because ``L`` never falls.

Cycle count
-----------

We count from the cycle in which the symbol of row 63 is offered to the cycle
in which ``done`` is high.

.. list-table::
   :header-rows: 1

   * - outcome
     - cycles
     - worst case
   * - success with ``L`` corrections (``L`` ≥ 1)
     - 73 + 2p + 2L
     - 121 (``p = 16``, ``L = 8``)
   * - failure of the root count
     - 73 + 2p + L
     - 113
   * - ``L = 0``, or failure of the length test
     - 5 + 2p
     - 37

The specification allows 200. Corrections come on consecutive cycles in
increasing row order, and ``done`` follows the last one in the next cycle.

Failure rule
------------

The length test is made after BM. The root count is made after the Chien
search, and the corrections are held in the root buffer until it passes, so
no correction leaves the unit for a failed stage. The degree test of the
specification needs no logic of its own. A locator of degree below ``L`` has
fewer than ``L`` roots and so fails the root count. On failure
``corrected_count`` is 0.

Where the specification is silent
---------------------------------

- ``symbol_valid`` may be high in the cycle of ``start``. That symbol is
  taken as row 0.
- Symbols offered outside a stage, before the first ``start`` or after row
  63, are ignored.
- A ``start`` before ``done`` abandons the stage in progress, which then
  gives no ``done``. A correction or ``done`` that is already registered can
  still appear in the cycle after the ``start`` pulse.
- ``parity`` is taken in the cycle of ``start`` only. Odd values and values
  above 16 give an unspecified outcome, but ``done`` still comes.
- ``correction_row`` and ``correction_value`` hold between corrections, and
  ``failed`` and ``corrected_count`` hold until the next ``done``.

Clock gating and reset
----------------------

The gate enable is a register beside the gate. It is set by a ``start`` or a
symbol at the input, stays set while a computing phase or an output pulse
follows, and is forced on by ``rst_n``. The gated logic therefore runs only
in the cycle after each symbol and for the roughly 120 cycles after row 63.
The 15 input flops and the enable flop are outside the gate, and the other
625 of the 641 flops are behind it.

Resets are synchronous, from ``rst_n``. Only the control state, the input
flags and the outputs are reset. The datapath registers are loaded by
``start`` or by the phase that uses them.

Timing
------

A synthesis of ``rs_decoder`` alone against the slow LVT libraries with a
952 ps clock, 30 ps setup uncertainty and 5% derate gave the figures below.
Scan flops were not inserted, so we also synthesized at 880 ps to leave 72 ps
for the scan multiplexer.

.. list-table::
   :header-rows: 1

   * - clock
     - cells
     - flops
     - worst slack, synthesis estimate with wires
     - worst slack, static timing without wires
   * - 952 ps
     - 6,839
     - 641
     - 26 ps
     - 170 ps
   * - 880 ps
     - 6,836
     - 641
     - 2 ps
     - 129 ps

Synthesis trades slack for area, so the small estimated slack is expected.
At both clocks the longest path runs from ``gamma`` through a shared
multiplier and the nine-term XOR tree to ``discrepancy``. Hold slack without
a clock tree is 40 ps.

Tests
-----

``model/test_rs.py`` checks the model: the field tables, zero syndromes of
encoded words, round trips with 0 to ``t`` errors at every parity, that at
least 80% of words with ``t + 1`` errors fail (50% at ``p = 2``), the
returning locator below, a locator that only the length test rejects, and
that the inversionless BM gives a multiple of
Massey's locator with the same length.

``model/gen_rs_cases.py`` writes ``tests/cases/rs/rs_vectors.hex`` with a
fixed seed. It holds five random words for each error count from 0 to
``t + 2`` at every even parity from 0 to 16, and these directed words:

- syndromes ``S_1 = 1`` and ``S_2`` to ``S_8 = 0`` at ``p = 8``, whose
  locator returns to 1 with ``L = 1``;
- syndromes 0, 0, 163 and 215 at ``p = 4``, which give ``L = 3`` with three
  roots among the rows, so that only the length test fails the stage;
- one error at a position outside the 64 rows, at ``p = 4`` and ``p = 16``;
- errors in rows 0 and 63, in the eight parity rows only, and eight errors
  spread over the word;
- the all-zero and the all-ones word, and a single error at ``p = 2``.

``tests/unit/tb_rs_decoder.sv`` offers every case with random gaps, applies
the corrections to its copy of the word and compares the word, ``failed``,
``corrected_count`` and the number of corrections with the model. It also
checks the 200-cycle limit, that no row is corrected twice, that no control
output is unknown and that the data outputs hold between pulses. Directed
runs cover:

- a ``start`` while rows arrive, during BM, with the first correction and
  with the last one;
- a quiet reset and a reset with moving inputs at power-up;
- resets during collection, during the search and while corrections are
  given, each followed by a stage whose ``start`` comes in the first cycle
  after the reset;
- symbols before a ``start``, after row 63, and after a reset that cut a
  stage short.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``python3 -m pytest model/test_rs.py``
     - 32 passed
   * - testbench in Verilator, seeds 1 to 3
     - 325 cases, BENCH PASS, ``done`` at most 121 cycles after row 63
   * - testbench in the four-state simulator, seeds 1 and 2
     - BENCH PASS
   * - testbench in the simulator from a random two-state start of the unit
     - BENCH PASS
   * - testbench with one expected symbol flipped in the cases
     - BENCH FAIL, 1 error
   * - testbench with one expected failure flag cleared
     - BENCH FAIL, 3 errors
   * - testbench against 11 hand-made faults in the decoder (length test,
       root count, gate enable, reset, restart handling and others)
     - every one fails

Not yet run: the unit after scan insertion, a gate-level simulation and an
equivalence check. These are covered at the level of the whole block.
