Balanced scan chains and the amended limits
===========================================

These runs rebuilt both levels after the scan chains were shared out anew,
and signed them off under the amended limits (the top's die area goal and the
row decoder's planned size of 60,000 cells). Every stage ran at six threads
from the committed scripts, and each restarted only where its inputs'
content changed.

Scan chains (R21, R22)
----------------------

With two decoders the allocation planned for four gave each decoder's three
chains 3,351 flops and the top's ten about 675, so the longest chain was twice
the mean of 1,678.7. The design package now derives the decoder's share from
both levels' flop counts (design review DR22), six chains a decoder and four
at the top. The row decoder's scan ports changed width in its RTL, and nothing
else changed in either level's RTL.

.. code-block:: text

   Scan: chain 0 has 1675 flops          (row decoder, six chains)
   Scan: chain 0 has 1688 flops          (top, four chains)
   scan_chains: longest chain 1689 flops, mean 1678.7
   scan_chains PASS: 16 chains within 5% of the mean

The row decoder (R21) closed as before: the router left -7.0 ps, and the ECO
stage took it to +11.3 ps with no net routed again. At the top (R22), four
chains run the length of the die where ten ran shorter strips, and global
routing ended with 118 gcell edges over capacity against 6 for R20. Detailed
routing cleared them with no violation.

Shift hold into the tiles (R23)
-------------------------------

R22's flat timing check failed:

.. code-block:: text

   problem: ports/hold/shift/slow: -70.18 ps, TNS -166.70 ps, scan_in[6] -> g_row_decoder[0].u_row_decoder/scan_in[2]
   problem: ports/hold/shift/fast: -55.51 ps, TNS -140.08 ps, scan_in[6] -> g_row_decoder[0].u_row_decoder/scan_in[2]

The functional constraints hold ``scan_in`` at 0, so the layout never timed
the paths from the scan ports into the tiles, and the new head of the west
tile's chain 2 lies close to its pin. Against the tile's timing view, which
sign-off reads too, the path missed hold by 70 ps. The top's ECO stage now
also repairs hold with the shift constraints (DR29): 776 hold buffers took the
shift mode from -69.1 ps to +12.5 ps, with 1,810 nets routed again and no
router violation. Flat timing then passed, with +28.1 ps at the tiles' scan
pins against the view at FF.

The ECO stage and the final stage also read the constraints again after
extraction, so that the port budgets count from the register nearest the mean
clock arrival of the extracted layout, as sign-off picks it. On R20 the stage
had read the input ports' hold as +9.5 ps where sign-off read +1.4 ps, and
+2.5 ps with the constraints read again.

Sign-off
--------

``signoff run signoff/row_decoder.toml --record -j 8``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1789 s
   PASS  ir           2 of 2 items passed, 2224 s
   PASS  sdc          29 of 29 items passed, 2819 s
   SIGNOFF PASS row_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/juneberry_ecc.toml --record -j 9``, started once the
row decoder's run had passed:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 616 s
   PASS  ir           2 of 2 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 3407 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS juneberry_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. The top's goals are
the throughput (14,311 against 14,700) and the die area (79,746 against
79,750 um2). The top's worst hold is now +12.1 ps at FF on a scan path in the
sequencer, and the input ports, whose +1.4 ps was the thinnest path of R20,
have at least +22.6 ps in the flat timing of the top alone. The bench's seven
runs took 48 s (sign-off's note).

The project's own checks passed on R21 and R23: flat timing (+11.27 ps setup,
+8.53 ps hold), reset on the RTL and the netlists, SRAM idle, clock gating
(97.55% of 26,941 flops), Vt mix (no SLVT cell), scan chains and scan shift
(256 bits through each chain, longest 1,689 cycles), power (idle 7.6% and
quarter load 30.9% of 25.92 mW), the IR map at 1.25 x full load (VDD 1.61%,
VSS 1.51% against 3%) and MBIST on both final netlists.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R18 and R20
     - R21 and R23
   * - scan chains: longest, mean (flops)
     - 3,351, 1,678.7
     - 1,689, 1,678.7
   * - row decoder setup, hold (ps, sign-off)
     - +8.4, +5.7
     - +18.4, +9.2
   * - top setup, hold (ps, sign-off)
     - +116.7, +1.4
     - +103.8, +12.1
   * - IR drop at full load (sign-off): row decoder, top
     - 0.219%, 1.63%
     - 0.230%, 1.63%
   * - IR drop at 1.25 x full load, own map (VDD, VSS)
     - 1.49%, 1.35%
     - 1.61%, 1.51%
   * - cells: row decoder synthesis, all levels at sign-off
     - 59,600, 145,469
     - 59,506, 145,368
   * - top design area (um2), die (um2)
     - 49,391, 79,746
     - 49,593, 79,746
   * - top overflow after global routing (gcell edges)
     - 6
     - 118
   * - bench run time (s, sign-off note)
     - 46
     - 48

Not run or not checked
----------------------

- DRC ran on the windows that sign-off draws (42 of 208 in the row decoder,
  171 of 855 at the top), not on the whole die.
- The bench still takes more than the 40 s that sign-off advises; it stays in
  ``signoff/pending`` with its cause.
- A falling-edge scan flop would go last on a chain (DR26). Neither level has
  one, and no check covers it.
- A release run, which compares the figures with the record, is recorded
  separately.
