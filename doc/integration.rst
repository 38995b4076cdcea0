Integration notes
=================

These notes are for the chip team that places juneberry-ecc beside the flash
channel datapath and the buffer manager. The ports and their protocols are in
the interface note, and the block's own floorplan in the floorplan note.

Placement and pins
------------------

The block is a 4:1 strip, 564.7 x 141.2 um with two row decoders. It is meant
to sit between its two neighbours along its length:

- the LLR stream, ``clk`` and ``rst_n`` are on the middle 40% of the south edge,
  on M5, facing the flash channel datapath;
- the output and status streams are on the middle 40% of the north edge, on M5,
  facing the buffer manager;
- the TAP and scan pins are on the west edge, on M4.

Signals inside the block use M1 to M7. M8 and M9 carry the power grid only, and
the block expects its supplies from bumps on a 50 um grid, VDD and VSS
alternating, landing on its M9 straps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 0.952 ns in operation and BIST, 10 ns in scan shift
     - one clock for the whole core; its tree starts near the south centre
   * - ``tck``
     - 20 ns or slower
     - asynchronous to ``clk``

``rst_n`` is synchronized inside the block in both directions, so it may be
driven from any domain. It must stay low for at least 8 ``clk`` cycles, and the
stream ports go quiet two to three ``clk`` edges after it falls. ``trst_n`` is
taken asynchronously by the TAP and released on ``tck``.

Port budgets
------------

The block was closed against these outside delays, counted from the mean clock
arrival at its port registers. The chip's paths to and from the block must fit
in them.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
   * - ``in_valid``, ``in_data``, ``in_last`` (in), ``in_ready`` (out)
     - 380 ps
   * - ``out_*`` and ``sts_*`` outputs, ``out_ready`` and ``sts_ready`` (in)
     - 430 ps
   * - TAP pins
     - a quarter of the ``tck`` period, because TDO changes on the falling edge
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - half of the clock period of the mode

The budgets assume a BUFx2 driver outside and 10 fF of load.

Test
----

- Scan: 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with ``test_mode`` and
  ``scan_en`` high during shift. Chains 10 to 15 run through the row decoders
  (three each) and hold about 2,560 flops each; chains 0 to 9 hold about 675.
  The chains invert, because the scan flops have only an inverted output.
- Memory BIST: started and read through the TAP (MBIST_START, MBIST_STATUS),
  only while no packet is in flight. A run takes about 2,600 ``clk`` cycles.

Views
-----

``make handoff-views-<level>`` writes the hand-off views of each level under
``build/<level>/handoff/``: the netlist, DEF, LEF, the slow, typical and fast
Liberty views and the SDC of each mode. The GDS and SPEF follow once the levels
are routed. The SRAM timing rests on the kit's typical-only views with a 10%
derate, so every figure that depends on them is an estimate.
