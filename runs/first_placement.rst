First placement of both levels
==============================

Both levels were placed with scan flops swapped in and stitched, clock gates as
instantiated, 5% derates, 30 ps setup uncertainty and ideal clocks at the slow
corner. The target at this stage is a worst setup slack no worse than about
-48 ps (5% of the 0.952 ns period).

The top's first placement (P2) missed by far, with its worst path from
``rst_n`` to ``out_valid``:

.. code-block:: text

   worst slack max -255.01
   tns max -4738.02

146 of its 152 failing endpoints started at ``rst_n``. Synthesis had merged the
test-mode bypass of the reset synchronizer (``test_mode ? rst_n : second
stage``) with the port gating into an OA222 cell, and the functional case
analysis on ``test_mode`` cannot cut an arc through such a cell. The pin was
then timed through to every synchronous reset and to ``in_ready``,
``out_valid`` and ``sts_valid``. The bypass is now an INV and an AO22 from the
kit, instantiated in ``reset_sync`` and kept by synthesis, so the case
analysis disables the arc from the pin.

The other six endpoints were the scan ports of the east tile, about 400 um
from the west edge, timed against the functional budget of half a period
(-147 ps). The scan ports carry no data outside scan shift, because
``scan_en`` is held at 0 there and every scan flop takes its functional input,
so the functional and BIST modes now declare them false paths. The shift mode
times them at 10 ns.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - utilization
     - WNS
     - TNS
   * - P1
     - row_decoder
     - before f03a946 (four decoders)
     - 68.7%
     - +19 ps
     - 0
   * - P2
     - juneberry_ecc
     - before f03a946 (two decoders)
     - 62.7%
     - -255 ps
     - -4,738 ps
   * - P3
     - row_decoder
     - d6a9f1a
     - 68.7%
     - +22 ps
     - 0
   * - P4
     - juneberry_ecc
     - d6a9f1a with the scan port exceptions
     - 62.6%
     - +125 ps
     - 0

P1 already needed setup repair before legalization: without it an earlier
netlist ended at -138 ps, because the ``depth``, ``at_depth`` and ``first``
registers of the decoder's walk fan out through ten levels of buffers. The
tightest path of P3 runs from ``last_pointer`` to ``leaf``. The tightest path
of P4 runs from the ``sts_ready`` port into the status queue counter.

Not run at this stage: clock trees, hold, global routing and congestion, and
the sign-off timing with extracted parasitics.
