# juneberry-ecc

Juneberry-ecc is the soft-decision decoder of the read-retry path of an SSD
controller. It takes a 2 KB codeword as 64 rows of 256 four-bit LLRs, decodes
each row as a polar code by successive-cancellation list decoding with eight
paths, and ties the rows together with four Reed-Solomon codes over GF(2^8),
one for each of four decoding stages. The block is written in SystemVerilog
and laid out on the ASAP7 kit for 1.05 GHz, in two levels: the top
(`juneberry_ecc`) and the hardened row decoder (`row_decoder`), placed twice.
A derivative top, `juneberry_ecc_x4`, places the same row decoder four times.

![Routed top level](doc/layout.png)

*The routed top level (564.7 x 141.2 um) of run R27 (`runs/grid_rules.rst`),
drawn by `make picture`: the two row decoder tiles in green at the ends, the
input buffer SRAMs in yellow, the output buffer SRAMs in teal, the standard
cells in blue, the bus channel along the north edge and the pin edges with
their buses.*

## Current state

All three levels are signed off on new layouts, in work-tree runs of commit
563467b (`runs/grid_rules.rst`): `SIGNOFF PASS row_decoder` (27 passed,
R26), `SIGNOFF PASS juneberry_ecc_x4` (29 passed, D5) and `SIGNOFF PASS
juneberry_ecc` (29 passed, R27), each with `--record`, and every own check
of both tops passed on the same layouts. The power grid now keeps M3 signal
wires 25 nm from the ends of its via pads (M3.S.2) and lengthens the narrow
M7 strips beside the derivative's tiles past their V7 arrays (V7.M7.EN.1),
and a new own check, `make short-edges`, measures the spacing at short edges
of M1 to M3, M8 and M9 over the whole die, which the kit's deck as sign-off
runs it does not report. No release run has been made of these layouts:
release 1.2 (tag `v1.2`) holds the earlier layouts R21, D4 and R25. In them
the short-edge check finds 1,886 M3.S.2 gaps in the row decoder and 9,170 in
the derivative, tiles included (R25's top was not measured), and D4 breaks
V7.M7.EN.1 at (594.512, 1.300) um. The figures below come from the runs of
`runs/grid_rules.rst`.

Open or thin:

- Setup margins are small in the row decoder: +7.9 ps in sign-off (R21 had
  +18.4 ps), and +3.71 ps in the flat timing of both tops, on one path inside
  a tile from its partial-sum SRAM, whose typical-only view makes that figure
  an estimate. R26 read -6.31 ps before its ECO stage (R21 +11.35 ps), and
  the stage's repair put 7,006 of its cells on SLVT.
- DRC: sign-off runs the kit's deck on a draw of 10 um windows (a fifth of a
  large die). Its draw of seed 9, which holds D4's V7.M7.EN.1 place, passes
  on D5 (`--only drc --seed 9`). A scratch run of the deck's M4 to M9 rules on the whole of D5
  found no marker outside the rules that stock blocks break; those stand at
  502 (M4.S.3), 344 (M4.S.4), 44,908 (M4.S.5) and 11,426 (M5.S.5), tip-to-tip
  and parallel-run rules that the LEF does not give the router, and they are
  not repaired. The deck's M1 to M3 and device rules have not been run on the
  whole die.
- The derivative's nine testbench runs took 47.7 s in its sign-off run, over
  the 40 s that sign-off advises (35.8 s in the release run of 1.2, alone on
  the machine); the run shared the machine with the own checks.
- The unit testbench's sweep of core resets across the BIST answer has not
  been run on synthesized netlists of the TAP and the controller.
- `make own-checks -j 2` can start two makes on the row decoder's view stamp
  at once, and one then fails (seen once, on the derivative's floorplan check,
  which passed when run alone). The release build runs the floorplan checks
  on their own.

Figures that rest on the SRAMs' typical-only views (power, IR drop, paths
through the SRAMs) are estimates. The row decoder (R26) is the same tile in
both tops.

| target | specification | `juneberry_ecc_x4`, D5 | `juneberry_ecc` 1.0, R27 |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.952 ns, 30 ps uncertainty | +37.9 ps; flat with the four tiles +3.71 ps | +103.1 ps; flat +3.71 ps |
| hold at SS and FF | 8 ps uncertainty | +5.9 ps (FF); flat +9.30 ps | +7.6 ps; flat +8.07 ps |
| row decoder setup and hold | as above | +7.9 ps, +9.3 ps | the same tile |
| throughput | `stage_cycles` at most 14,700 (x4); `stage_cycles x row_decoders / 4` at most 14,700 (1.0) | 14,478 (workload run) | 14,311 (28,622 with two decoders) |
| row time in stage 1 | 860 cycles | 856 (row decoder testbench) | the same tile |
| SRAMs | 22 (x4), 16 (1.0) | 22 | 16 |
| outline | 4:1, 62% starting utilization | 748.4 x 187.1 um, frozen | 564.7 x 141.2 um, frozen |
| die area | at most 140,050 um2 (x4), 79,750 um2 (1.0) | 140,041 um2 | 79,746 um2 |
| size at synthesis | 1.5 x the limits' cells: 90,000 (x4 top), 60,000 (1.0 top), 180,000 (row decoder) | 27,828; row decoder 59,506 | 26,909 |
| size of the block | about 147,000 cells with two decoders | 264,706 in all levels | 145,345 in all levels |
| pin edges | LLRs south, output and status north, test west | floorplan check passes | passes |
| spacing at short edges (own check, whole die) | the design rule manual | none under its bound, every level | none |
| static IR drop at full load (sign-off) | 2.1% at the top, 0.3% in the row decoder | VDD 1.68%, VSS 1.75%; row decoder 0.220% | 1.63%, 1.45% |
| static IR drop at 1.25 x full load, own map | 3% for both levels | VDD 1.54%, VSS 1.25% (`doc/ir_map_x4.png`) | 1.97%, 1.61% (`doc/ir_map.png`) |
| flops behind clock gates | at least 95% | 97.53% of 47,416 | 97.55% of 26,941 |
| SLVT cells | at most 32% | 7.84% (all in the tiles) | 7.06% |
| SRAMs while idle | none enabled, clocks stopped | 0 edges, 0 enables on 22 SRAMs | on 16 SRAMs |
| control outputs after reset | never unknown | 0 unknown (RTL and final netlists) | 0 unknown |
| scan | every chain within 5% of the mean | 28 chains, longest 1,691, mean 1,690.5; shift through each | 16 chains, longest 1,689, mean 1,678.7 |
| memory BIST through the TAP | passes, and a stuck bit in an outer tile is seen | 22,737 cycles on the final netlists; stuck bit in tile 3 read as its flag alone | 22,737 cycles |
| BIST answer across a core reset | the run's result and flags, or result 4 with flags 0 | `mbist` run on the RTL and final netlists; unit sweep of 474 resets | the same |
| standard-cell power idle, quarter load | 15%, 40% of full load | 6.8%, 30.2% of 49.95 mW (SRAMs 56.7 mW) | 8.0%, 31.5% of 26.02 mW |
| mutants caught | 85% of 30, 70% of 20 | 27 of 30, 16 of 20; row decoder 29 of 30, 17 of 20 | 27 of 30, 19 of 20 |
| coverage | 90% of lines and branches | 98.8%, 98.4%; row decoder 99.8%, 99.8% | 98.8%, 98.4% |
| testbench run time | under 40 s (sign-off's advice) | 47.7 s for nine runs, on a loaded machine | 34.3 s for seven runs, on a loaded machine |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit testbenches, the short-edge check on its
bad input, the sign-off command's design, bench, coverage and mutant checks
at every level, and the flow of every level through detailed routing, the
ECO stage and fill, with the route check, equivalence of the routed netlists,
the early sign-off check and the floorplan check. Other targets:

| target | does |
|---|---|
| `make synth-row_decoder`, `make final-juneberry_ecc` | one stage of one level; each stage restarts when its inputs' content changes |
| `make handoff-row_decoder` | the hand-off views of a level: GDS, DEF, LEF, Liberty at three corners, netlist, SPEF under each sign-off corner, SDC of each mode and the final database |
| `make bench-juneberry_ecc` | the testbench through the sign-off command |
| `make cases` | regenerates the testbench cases from the reference model |
| `make own-checks` | the project's own checks of 1.0 (floorplan, short-edge spacing, reset, gating, Vt mix, SRAM idle, scan shift, flat timing, power, IR map, MBIST on the final netlists) |
| `make short-edges-juneberry_ecc_x4`, `make short-edges-cases` | the spacing at short edges of M1 to M3, M8 and M9 over the whole die of one level's GDS, and the check's run on its planted bad input (in CI) |
| `make own-checks-x4` | the same checks of the derivative, and MBIST with a stuck bit planted in an outer tile |
| `make final-juneberry_ecc_x4`, `make handoff-juneberry_ecc_x4` | the derivative's layout and hand-off views, against the row decoder's |
| `make signoff THREADS=6` | every level to GDS and sign-off, then the own checks; the router repeats the layouts of record only at six threads (`SIGNOFF_FLAGS=--record` renews the record) |
| `make release THREADS=6` | from an empty build folder (`flow/release.sh`): every level to GDS and its hand-off views, then the sign-off command's release run at each level, one after the other, beside the own checks of both tops; `build/release/steps` lists each step's result |

The project needs:

- the sign-off command `signoff`, which judges every level (only SIGNOFF PASS
  is signed off);
- the synthesis, layout, simulation and equivalence tools listed in
  `tools/README.rst`, which also holds everything that names them;
- OpenROAD, Verilator and KLayout, and the ASAP7 platform of
  OpenROAD-flow-scripts at `$FLOW_HOME`;
- Python 3 with pytest for the reference model.

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the arithmetic, units, ports between units, clocks,
  modes, gating and the RTL freeze.
- `doc/interface.rst`: ports, packets, status words, TAP registers and resets.
- `doc/row_decoder.rst`, `doc/rs_decoder.rst`, `doc/units.rst`,
  `doc/test_access.rst`: the units.
- `doc/floorplan.rst`: floorplan and power grid, with the sizes derived.
- `doc/integration.rst`: what chip integration needs to know.
- `doc/model.rst`, `doc/verification.rst`, `doc/checks.rst`: the reference
  model, the testbench and the own checks.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the runs that decided something, and `runs/signoff.csv`, the
  sign-off command's record of the last full runs.
