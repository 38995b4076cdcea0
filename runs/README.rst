Runs
====

Every run that decided something, with its record. Slack is at the slow corner
with 5% derates and 30 ps setup uncertainty. Hold is the worst of both corners.
Hold, overflow and DRC counts come after clock tree and routing. Overflow is
the count of gcell edges over capacity after global routing and repair.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - row_decoder
     - synthesis
     - -65 (estimate)
     - 
     - 
     - 
     - 
     - 
     - ``first_synthesis.rst``
   * - S2
     - juneberry_ecc, four decoders
     - synthesis
     - -133 (estimate)
     - 
     - 
     - 
     - 
     - 
     - ``first_synthesis.rst``
   * - S3
     - row_decoder
     - synthesis
     - -18 (estimate)
     - 
     - 
     - 
     - 
     - 9,435
     - ``first_synthesis.rst``
   * - S4
     - juneberry_ecc, two decoders
     - synthesis
     - -104 (estimate)
     - 
     - 
     - 
     - 
     - 
     - ``first_synthesis.rst``
   * - P1
     - row_decoder
     - placement
     - +19
     - 0
     - 
     - 
     - 
     - 10,814
     - ``first_placement.rst``
   * - P2
     - juneberry_ecc
     - placement
     - -255
     - -4,738
     - 
     - 
     - 
     - 44,955
     - ``first_placement.rst``
   * - P3
     - row_decoder
     - placement
     - +22
     - 0
     - 
     - 
     - 
     - 10,725
     - ``first_placement.rst``
   * - P4
     - juneberry_ecc
     - placement
     - +125
     - 0
     - 
     - 
     - 
     - 44,514
     - ``first_placement.rst``
   * - R1
     - row_decoder
     - final, GDS
     - +7.8
     - 0
     - +9.2
     - 3
     - 0
     - 11,609
     - ``first_route.rst``
   * - R2
     - row_decoder
     - final, GDS
     - +7.4
     - 0
     - +8.3
     - 2
     - 0
     - 11,551
     - ``first_route.rst``
   * - R3
     - juneberry_ecc
     - global route
     - +9.0
     - 0
     - +10.0
     - 1,774
     - 
     - 45,370
     - ``first_route.rst``
   * - R4
     - juneberry_ecc
     - clock tree
     - +25.3
     - 0
     - +10.0
     - 
     - 
     - 44,776
     - ``first_route.rst``
   * - R5
     - juneberry_ecc
     - final, GDS
     - +88.7
     - 0
     - +8.9
     - 8
     - 0
     - 45,062
     - ``first_route.rst``
   * - R6
     - row_decoder
     - final, GDS
     - +6.7
     - 0
     - +9.4
     - 4
     - 0
     - 11,564
     - ``first_route.rst``
   * - R7
     - juneberry_ecc
     - final, GDS
     - +130.7
     - 0
     - +6.4
     - 3
     - 0
     - 45,084
     - ``first_route.rst``
   * - R8
     - row_decoder
     - final, GDS, sign-off
     - +6.7
     - 0
     - +9.4
     - 4
     - 0
     - 11,564
     - ``second_route.rst``
   * - R9
     - juneberry_ecc
     - final, GDS
     - +130.7
     - 0
     - +6.4
     - 3
     - 0
     - 45,084
     - ``second_route.rst``
   * - R10
     - row_decoder
     - final, GDS
     - -8.9
     - -25
     - +9.4
     - 63
     - 0
     - 
     - ``second_route.rst``
   * - R11
     - juneberry_ecc
     - final, GDS
     - +67.8
     - 0
     - 
     - 15
     - 0
     - 
     - ``second_route.rst``
   * - R12
     - row_decoder
     - ECO
     - +1.4
     - 0
     - 
     - 51
     - 0
     - 
     - ``second_route.rst``
   * - R13
     - row_decoder
     - final, GDS
     - +1.8
     - 0
     - +9.0
     - 48
     - 0
     - 
     - ``second_route.rst``
   * - R14
     - row_decoder
     - final, GDS, sign-off
     - +3.6
     - 0
     - +9.4
     - 13
     - 0
     - 13,264
     - ``second_route.rst``
   * - R15
     - juneberry_ecc
     - final, GDS, sign-off
     - +110.6
     - 0
     - +9.6
     - 24
     - 0
     - 49,513
     - ``second_route.rst``
   * - R16
     - row_decoder
     - final, GDS, sign-off of size and IR drop
     - +4.5
     - 0
     - +8.8
     - 
     - 0
     - 13,311
     - ``third_route.rst``
   * - R17
     - row_decoder
     - final, GDS, sign-off
     - +5.2
     - 0
     - +7.4
     - 
     - 0
     - 13,151
     - ``third_route.rst``
   * - R18
     - row_decoder
     - final, GDS, sign-off (PASS)
     - +5.1
     - 0
     - +6.1
     - 18
     - 0
     - 13,128
     - ``third_route.rst``
   * - R19
     - juneberry_ecc
     - final, GDS, sign-off
     - +102.3
     - 0
     - +9.5
     - 1
     - 0
     - 49,391
     - ``third_route.rst``
   * - R20
     - juneberry_ecc
     - final, GDS, sign-off
     - +102.3
     - 0
     - +9.5
     - 1
     - 0
     - 49,391
     - ``third_route.rst``

   * - R21
     - row_decoder, six scan chains
     - final, GDS, sign-off
     - +11.3
     - 0
     - +8.5
     - 26
     - 0
     - 13,214
     - ``fourth_route.rst``
   * - R22
     - juneberry_ecc, four scan chains
     - final, flat timing
     - +93.2
     - 0
     - +8.8
     - 118
     - 0
     - 49,532 (routed)
     - ``fourth_route.rst``
   * - R23
     - juneberry_ecc
     - final, GDS, sign-off
     - +93.2
     - 0
     - +12.5
     - 118
     - 0
     - 49,593
     - ``fourth_route.rst``

   * - 1.0
     - both levels, rebuilt from a fresh clone of v1.0
     - release sign-off, own checks
     - as R21 and R23
     - 0
     - as R21 and R23
     - 26, 118
     - 0
     - 13,214, 49,593
     - ``release.rst``

   * - D1
     - juneberry_ecc_x4, tiles under a 10 um channel
     - global route
     - -125 (global route)
     - -660
     - 
     - 1,207
     - 
     - 
     - ``derivative.rst``
   * - D2
     - juneberry_ecc_x4, tiles on the south edge
     - final, GDS, sign-off timing
     - +22.7
     - 0
     - +6.2
     - 6
     - 0
     - 86,558
     - ``derivative.rst``
   * - D3
     - juneberry_ecc_x4, early reload
     - final, GDS, sign-off
     - +47.1
     - 0
     - +8.9
     - 5
     - 0
     - 86,558
     - ``derivative.rst``

   * - 1.1
     - all three levels, rebuilt from a fresh clone of v1.1
     - release sign-off, own checks
     - as R21, R23 and D3
     - 0
     - as R21, R23 and D3
     - 26, 118, 5
     - 0
     - 13,214, 49,593, 86,558
     - ``release.rst``

   * - 1.1.1
     - all three levels, rebuilt from a fresh clone of v1.1.1
     - release sign-off, own checks
     - as R21, R23 and D3
     - 0
     - as R21, R23 and D3
     - 26, 118, 5
     - 0
     - 13,214, 49,593, 86,558
     - ``release.rst``
   * - D4
     - juneberry_ecc_x4, BIST answer held through a core reset
     - final, GDS, sign-off
     - +16.3
     - 0
     - +5.3
     - 6
     - 0
     - 86,586
     - ``bist_answer.rst``
   * - R24
     - juneberry_ecc, BIST answer held through a core reset
     - final, GDS, sign-off (clocks failed)
     - +22.3
     - 0
     - +11.5
     - 2,020
     - 0
     - 
     - ``bist_answer.rst``
   * - R25
     - juneberry_ecc, R24 with the clock pins moved in the ECO stage
     - final, GDS, sign-off
     - +21.9
     - 0
     - +11.4
     - 2,020
     - 0
     - 49,715
     - ``bist_answer.rst``
   * - R26
     - row_decoder, grid repairs (M3 via pads widened)
     - final, GDS, sign-off
     - +7.9
     - 0
     - +9.3
     - 24
     - 0
     - 13,028
     - ``grid_rules.rst``
   * - D5
     - juneberry_ecc_x4, grid repairs and narrow M7 strips lengthened
     - final, GDS, sign-off
     - +37.9
     - 0
     - +5.9
     - 3
     - 0
     - 86,511
     - ``grid_rules.rst``
   * - R27
     - juneberry_ecc, grid repairs
     - final, GDS, sign-off
     - +103.1
     - 0
     - +7.6
     - 64
     - 0
     - 49,547
     - ``grid_rules.rst``

   * - 1.2
     - all three levels, rebuilt from a fresh clone of v1.2
     - release sign-off, own checks
     - as R21, D4 and R25
     - 0
     - as R21, D4 and R25
     - 26, 6, 2,020
     - 0
     - 13,214, 86,586, 49,715
     - ``release.rst``

Areas are the design area that the layout reports, macros included at the top.
