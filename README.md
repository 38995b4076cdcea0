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

*The routed top level (564.7 x 141.2 um) of run R25 (`runs/bist_answer.rst`),
drawn by `make picture`: the two row decoder tiles in green at the ends, the
input buffer SRAMs in yellow, the output buffer SRAMs in teal, the standard
cells in blue, the bus channel along the north edge and the pin edges with
their buses.*

## Current state: the BIST answer stands through a core reset

A core reset while the memory BIST's acknowledge was high could lose the
answer: the controller cleared `acknowledge`, `result` and `fail_flags` at
once, while the TAP's acknowledge synchronizer could still show the old
acknowledge, so the TAP took the cleared values and MBIST_STATUS read
`00000000`, or a flag with no result. The controller's request synchronizer
now has no reset, and a core reset leaves the acknowledge, the result and the
fail flags alone while the acknowledge and the synchronized request are high;
result and flags never change while the TAP may take them
(`doc/test_access.rst`, BIST handshake and reset cases; design review DR37).
The unit bench sweeps 474 core resets across the answer at `tck` 20 and 49 ns
(48 of them failed before the change), and both tops' `mbist` runs end a run
with a core reset while its answer waits.

Both tops were laid out anew from synthesis with their floorplans and flow
(`runs/bist_answer.rst`). 1.0's first layout, R24, failed sign-off's clock
slew on four registers that repair had moved away from their leaf buffer; the
flow's scripted ECO stage (`flow/eco.tcl`) now moves such a clock pin onto a
sibling leaf, which gave R25 and left the derivative's D4 byte for byte as it
was. No ECO script or metal patch of an earlier layout stands outside the
flow, so none is kept for R23 or D3. The row decoder does not change.

**All three levels are signed off** in this session's work-tree sign-off
runs (with `--record`), whose inputs are those of commit 1d9ee80 except
`signoff/pending`, which still held the `bench_time` row that no check used:

| level | layout | sign-off run |
|---|---|---|
| `row_decoder` | R21, rebuilt to GDS `9647f11383d3` as recorded | `SIGNOFF PASS row_decoder: 27 passed` |
| `juneberry_ecc_x4` | D4, GDS `7bdf5dd29b74` | `SIGNOFF PASS juneberry_ecc_x4: 29 passed` (lock, mutants, `levels` and goals included) |
| `juneberry_ecc` | R25, GDS `d1d9f0db69a7` | `SIGNOFF PASS juneberry_ecc: 29 passed` (lock, mutants, `levels` and goals included) |

The record check is not applicable in a `--record` run, which renews
`runs/signoff.csv`. A fresh clone of commit a86678c rebuilt the three levels to
these GDS digests at six threads, and `.ci/run` passed all 28 steps in a fresh
clone of 9ea656d, before two commits that change documents only. Every own check of both tops passes on R25 and D4. This
state is not a release: no `make release` from a fresh clone of it was run
and no tag set, so `v1.1.1` (R23 and D3) stays the last release. Open or
thin, and listed in the run record:

- Setup margins are smaller than in R23 and D3: +21.9 ps (R25) and +16.3 ps
  (D4) in sign-off, and flat +7.35 ps at 1.0's top on a path into an SRAM,
  whose typical-only view makes it an estimate.
- R25's global routing left 2,020 gcell edges over capacity after repair
  (R23 118); detailed routing and DRC pass.
- The derivative's nine bench runs took 38.9 s against the 40 s advised, and
  58 s in release 1.1.1 on an earlier machine; the margin rests on the machine.
- The unit bench's sweep was not run on synthesized netlists of the TAP and
  the controller.

Figures that rest on the SRAMs' typical-only views (power, IR drop, paths
through the SRAMs) are estimates.

| target | specification | `juneberry_ecc_x4`, D4 | `juneberry_ecc` 1.0, R25 |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.952 ns, 30 ps uncertainty | +16.3 ps (sign-off); flat with the four tiles +11.27 ps | +21.9 ps; flat +7.35 ps |
| hold at SS and FF | 8 ps uncertainty | +5.3 ps (sign-off, FF); flat +8.44 ps | +11.4 ps; flat +8.53 ps |
| throughput | `stage_cycles` at most 14,700 (x4, bare); `stage_cycles x row_decoders / 4` (1.0) | 14,478 (workload run) | 14,311 (28,622 with two decoders) |
| SRAMs | 22 (x4), 16 (1.0) | 22 | 16 |
| outline | 4:1, 62% starting utilization | 748.4 x 187.1 um (140,041 um2), frozen | 564.7 x 141.2 um (79,746 um2), frozen |
| size | top at most 60,000 cells (x4), 1.0 as its limits | 27,796 at the top's synthesis, 264,674 in all levels | 26,939 at the top's synthesis, 145,375 in all levels |
| static IR drop at full load (sign-off) | 2.1% at the top, 0.3% in the row decoder | VDD 1.67%, VSS 1.74% at the top; row decoder 0.230% | 1.63%, 1.44%; row decoder 0.230% |
| static IR drop at 1.25 x full load, own map | 3% for both levels | VDD 1.26%, VSS 1.35%; centre 5.29 and 5.64 mV (`doc/ir_map_x4.png`) | 1.93%, 1.74% (`doc/ir_map.png`) |
| flops behind clock gates | at least 95% | 97.53% of 47,416 | 97.55% of 26,941 |
| SLVT cells | at most 32% | 0% | 0% |
| SRAMs while idle | none enabled, clocks stopped | 0 edges, 0 enables on 22 SRAMs | on 16 SRAMs |
| control outputs after reset | never unknown | 0 unknown (RTL and final netlists) | 0 unknown |
| scan | every chain within 5% of the mean | 28 chains, longest 1,691, mean 1,690.5; shift through each | 16 chains, longest 1,689, mean 1,678.7 |
| memory BIST through the TAP | passes, and a stuck bit in an outer tile is seen | 22,737 cycles on the final netlists; stuck bit in tile 3 read as its flag alone | 22,737 cycles |
| BIST answer across a core reset | the run's result and flags, or result 4 with flags 0 | `mbist` run (RTL and final netlists); unit sweep of 474 resets | the same |
| standard-cell power idle, quarter load | 15%, 40% of full load | 6.4%, 29.7% of 49.75 mW (SRAMs 56.7 mW, estimate) | 7.6%, 30.9% of 25.92 mW |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30) and 80% (16 of 20) | 90% (27 of 30) and 95% (19 of 20) |
| coverage | 90% of lines and branches | 98.8% and 98.4% | 98.8% and 98.4% |
| die area | at most 140,050 um2 (x4 goal) | 140,041 um2, met | 79,746 um2 |
| testbench run time | under 40 s (sign-off's advice) | 38.9 s for nine runs | 28.2 s for seven runs |

## Release 1.1.1

Release 1.1.1 is commit 25eebe0, tagged `v1.1.1`. It signs off the derivative
`juneberry_ecc_x4` with a testbench that reaches every list path of every row
decoder, and leaves the design and all three layouts as they were. One
`make release THREADS=6` from a fresh clone of it, with an empty build folder,
rebuilt the three levels to their recorded GDS, ran the sign-off command's
release run at each level and the own checks of both tops
(`runs/release.rst`):

| level | layout | release run |
|---|---|---|
| `row_decoder` | R21, GDS `9647f11383d3` as recorded | `SIGNOFF PASS row_decoder: 28 passed` |
| `juneberry_ecc_x4` | D3, GDS `7d13cf942595` as recorded | `SIGNOFF PASS juneberry_ecc_x4: 30 passed` (lock, mutants, `levels`, goals and record included) |
| `juneberry_ecc` | R23, GDS `df613b1b46ec` as recorded | `SIGNOFF PASS juneberry_ecc: 30 passed` (lock, `levels`, goals and record included) |

**All three levels are signed off**, and every own check of both tops passes.
The derivative's mutant draw over all modules now catches 27 of 30 (90%,
bar 85%) and its control draw 16 of 20 (80%, bar 70%); 1.1 had 25 and 15. Two
testbench changes did it (`doc/verification.rst`, design review DR35 and DR36):

- The run `paths` carries 23 rows drawn by `model/gen_path_rows.py`, in which
  the path decided at the end sits in a chosen list slot when a partial-sum
  build takes place, each row on four consecutive rows so that every decoder
  decodes it. The model, which now follows the build per slot
  (`doc/model.rst`), shows 102 of the 128 stuck bits of a slot's encoded
  path-memory term with these rows; the 26 it does not show are named there,
  all 16 of slot 7 among them. The run catches mutant 16, a stuck bit of list
  path 6 in tile 3.
- `resets` gains a core reset in the middle of stage 1 rows and a reference
  codeword after it, which catches mutant 25, a row started at the depth that
  the reset left. 1.0's bench runs `resets` too, so 1.0's top was signed off
  again on the changed bench; its layout and figures are unchanged.

The derivative's frozen outline is now a goal of its limits: die area at
most 140,050 um2, met at 140,041 um2 (748.440 x 187.110 um). The one item
open is advice: the derivative's nine bench runs took 58 s and 1.0's seven
45 s in the release runs, against the 40 s that sign-off
advises (`bench_time` in `signoff/pending`).

## Release 1.1

The derivative's verdict and mutant figures below are those of 1.1, before
1.1.1's testbench. Release 1.1 is commit 0a9bb63, tagged `v1.1`. It adds the derivative
`juneberry_ecc_x4`, a second top level of the same RTL with four copies of the
1.0 row decoder tile (R21, reused as signed off) and the 22 SRAMs of the first
plan (`doc/specification.rst`, section on the derivative;
`runs/derivative.rst`). One `make release THREADS=6` from a fresh clone of it,
with an empty build folder, rebuilt all three levels to GDS, ran the sign-off
command's release run at each level and the own checks of both tops
(`runs/release.rst`):

| level | layout | release run |
|---|---|---|
| `row_decoder` | R21, GDS `9647f11383d3` as recorded | `SIGNOFF PASS row_decoder: 28 passed` |
| `juneberry_ecc` | R23, GDS `df613b1b46ec` as recorded | `SIGNOFF PASS juneberry_ecc: 30 passed` (lock, `levels`, goals and record included) |
| `juneberry_ecc_x4` | D3, GDS `7d13cf942595` | `SIGNOFF FAIL juneberry_ecc_x4 (not signed off): 29 passed; failed: mutants` |

**The derivative is not signed off.** Every check of its release run passes
but one: its mutant draw over all modules catches 25 of 30 against the 26
that sign-off asks (83.3% against 85%). The testbench's new `mbist_fault` run
caught one more than in D3; three attempts have not reached the other five
survivors, which `doc/verification.rst` examines one by one (a clock gate's
test pin, which only costs power; two conditions that the runs never reach
because the design never makes them differ; `ctl_full` sampled in every
cycle; one bit of one list path's partial sums in one tile). The item stays
open in `signoff/pending`. Timing, DRC, LVS, IR drop, the throughput goal
(14,478 cycles a stage against 14,700), `levels` against the row decoder's
release run, the lock and the record all pass, and every own check of the
derivative passes on its final netlists. The 1.0 levels are unchanged: the
RTL changes for the derivative keep the two-decoder elaboration, and both
rebuilt to their recorded GDS digests. The derivative's frozen die is
748.440 x 187.110 um (140,041 um2); it is not yet a goal of its limits.

![Routed derivative](doc/layout_x4.png)

*The routed derivative (748.4 x 187.1 um) of run D3 (`runs/derivative.rst`),
drawn by `make picture-juneberry_ecc_x4`: the four row decoder tiles in green
on the south edge, the bus channel along the north edge with each tile's bus
registers over its pins, the input buffer SRAMs in yellow and the output buffer
SRAMs in teal between the inner tiles.*

The table below holds the figures of D3 and R23, the layouts of releases 1.1
and 1.1.1, which R25 and D4 replace.

| target | specification | `juneberry_ecc_x4`, D3 (release runs of 1.1 and 1.1.1 and their own checks, equal unless stated) | `juneberry_ecc` 1.0, R23 |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.952 ns, 30 ps uncertainty | +47.1 ps (sign-off); flat with the four tiles +11.27 ps | +103.8 ps; flat +11.27 ps |
| hold at SS and FF | 8 ps uncertainty | +8.9 ps (sign-off, FF); flat +8.34 ps | +12.1 ps; flat +8.53 ps |
| throughput | `stage_cycles` at most 14,700 (x4, bare); `stage_cycles x row_decoders / 4` (1.0) | 14,478 (workload run) | 14,311 (28,622 with two decoders) |
| SRAMs | 22 (x4), 16 (1.0) | 22 | 16 |
| outline | 4:1, 62% starting utilization | 748.4 x 187.1 um (140,041 um2), 61.7% at the floorplan, frozen | 564.7 x 141.2 um (79,746 um2), frozen |
| size | top at most 60,000 cells (x4), 1.0 as its limits | 27,722 at the top's synthesis, the tiles' cells aside | 145,368 in all levels |
| static IR drop at full load (sign-off) | 2.1% at the top, 0.3% in the row decoder | VDD 1.67%, VSS 1.74% at the top, fed at its 180 bump points a rail; row decoder 0.230% (R21) | 1.63%, row decoder 0.230% |
| static IR drop at 1.25 x full load, own map | 3% for both levels | VDD 1.43%, VSS 1.32%; centre 6.34 and 5.45 mV (`doc/ir_map_x4.png`) | 1.61%, 1.51% |
| flops behind clock gates | at least 95% | 97.53% of 47,416 | 97.55% of 26,941 |
| SLVT cells | at most 32% | 0% | 0% |
| SRAMs while idle | none enabled, clocks stopped | 0 edges, 0 enables on 22 SRAMs | on 16 SRAMs |
| control outputs after reset | never unknown | 0 unknown (RTL and final netlists) | 0 unknown |
| scan | every chain within 5% of the mean | 28 chains, longest 1,691, mean 1,690.5; shift through each | 16 chains, longest 1,689, mean 1,678.7 |
| memory BIST through the TAP | passes, and a stuck bit in an outer tile is seen | 15,868 cycles; stuck bit in tile 3 read as its flag alone | 15,868 cycles |
| standard-cell power idle, quarter load | 15%, 40% of full load | 6.3%, 29.7% of 49.75 mW (SRAMs 56.7 mW, estimate) | 7.6%, 30.9% of 25.92 mW |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30) and 80% (16 of 20) in 1.1.1's release run (1.1: 83.3% and 75%) | 86.7%, 90% |
| coverage | 90% of lines and branches | 98.8% and 98.4% | 98.8% and 98.3% |
| die area | at most 140,050 um2 (x4 goal) | 140,041 um2, met | 79,746 um2 |
| testbench run time | under 40 s (sign-off's advice) | 58 s for nine runs (1.1.1's release run) | 45 s for seven runs (1.1.1's release run); open, in `signoff/pending` |

## Release 1.0

Release 1.0 is commit f3d44fa, tagged `v1.0`. One `make release THREADS=6`
from a fresh clone of it, with an empty build folder, rebuilt both levels to
GDS and ran the sign-off command's release run at each level and then the
project's own checks (`runs/release.rst`):

| level | layout | release run |
|---|---|---|
| `row_decoder` | R21 | `SIGNOFF PASS row_decoder: 27 passed` |
| `juneberry_ecc` | R23 | `SIGNOFF PASS juneberry_ecc: 29 passed` (`levels`, goals and record included) |

Every own check passed, and every figure equalled the record of the full
sign-off runs of R21 and R23 (`runs/fourth_route.rst`). The rebuilt GDS
files are byte for byte those of R21 and R23. The lock check was not
applicable in the release run, because the clone stood outside the folder that
holds the specification's locked limits. The figures below come from the
release run and its own checks.

The scan chains are balanced: the design package derives six chains in each
row decoder and four at the top from the two levels' flop counts, so the
longest chain holds 1,689 flops against a mean of 1,678.7 (design review DR22
to DR29). The plan's size is corrected to about 147,000 cells and 16 SRAMs
with two row decoders, because one decoder holds about 10,000 flops (the LLR
tree's depths 3 to 6 and the channel LLRs) and wide pointer crossbars, which
the 860-cycle row time needs with a single-port tree memory. Two decoders is
the value of the range 2 to 5 nearest the first estimate of 80,000 cells.

The design is signed off: both levels say `SIGNOFF PASS` in one run from a
clean checkout, and the own checks pass. The release is not free of open
items, though. One row stays in `signoff/pending` after three attempts: the
testbench's seven runs take 50 s (release run) against the 40 s that sign-off
advises for the bench. The time is the simulator's evaluation of the design
itself, and the cycles are those that the runs' decodes and power windows
need. It is advice on the bench's run time, on which no sign-off check
fails.

Figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | measured (release run of R21 and R23, and its own checks) | status |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.952 ns, 30 ps uncertainty | row decoder +18.4 ps, top +103.8 ps (sign-off); flat across both levels +11.27 ps | met |
| hold at SS and FF | 8 ps uncertainty | row decoder +9.2 ps, top +12.1 ps (sign-off, FF); flat +8.53 ps | met |
| throughput (`stage_cycles x row_decoders / 4`) | at most 14,700 cycles | 14,311 (28,622 with two decoders, workload run) | met |
| row time in stage 1 | 860 cycles | 856 (row decoder unit testbench) | met |
| row decoder size at synthesis | at most 180,000 cells (1.5 x 120,000) | 59,506, buffers and ties aside | met |
| size of the block | about 147,000 cells with two decoders (plan corrected from about 80,000) | 145,368 in all levels at sign-off | met |
| SRAMs | 16 with two decoders (22 with four) | 16 | met |
| outline | 4:1, 62% starting utilization | 564.7 x 141.2 um die, 61.5% at the floorplan | met, frozen |
| die area | at most 79,750 um2 | 79,746 um2 | met |
| pin edges | LLRs south, output and status north, test west | floorplan check passes | met |
| static IR drop at full load (sign-off) | 0.3% in the row decoder, 2.1% at the top | row decoder 0.230%; top 1.63%, fed at the bump points | met |
| static IR drop at 1.25 x full load, own map | 3% | 1.61% (VDD) and 1.51% (VSS) for both levels together (`doc/ir_map.png`) | met |
| flops behind clock gates | at least 95% | 97.55% of 26,941 (final netlists) | met |
| SLVT cells | at most 32% | 0% | met |
| SRAMs while idle | none enabled, clocks stopped | 0 clock edges, 0 enables on 16 SRAMs (RTL and final netlists) | met |
| control outputs after reset | never unknown | 0 unknown on the RTL and on the final netlists | met |
| scan | 16 chains, every flop but TAP and synchronizers, balanced | 16 chains within 0.6% of the mean (longest 1,689, mean 1,678.7), 256 bits shifted through each on the final netlists | met |
| testbench | every run passes | all runs pass on the RTL and on the final netlists in sign-off (gatesim) at both levels | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 98.8% and 98.3%, 86.7% and 90% caught; row decoder 99.8% and 99.8%, 96.7% and 85% caught (sign-off) | met |
| testbench run time | under 40 s together (sign-off's advice) | 50 s for the top's seven runs (release run; 48 s in the record run) | open, in `signoff/pending` |
| standard-cell power idle, quarter load | 15%, 40% of full load | idle 7.6%, quarter 30.9% of 25.92 mW at full load (final netlists, typical corner; SRAM power 29.3 mW is an estimate) | met |
| memory BIST through the TAP on the final netlist | passes | passes in sign-off's gate simulation of each level and on both final netlists together | met |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit testbenches, the sign-off command's
design, bench, coverage and mutant checks at every level, and the flow of
every level through detailed routing, the ECO stage and fill, with the route
check, equivalence of the routed netlists, the early sign-off check and the
floorplan check. Other targets:

| target | does |
|---|---|
| `make synth-row_decoder`, `make final-juneberry_ecc` | one stage of one level; each stage restarts when its inputs' content changes |
| `make handoff-row_decoder` | the hand-off views of a level: GDS, DEF, LEF, Liberty at three corners, netlist, SPEF under each sign-off corner, SDC of each mode and the final database |
| `make bench-juneberry_ecc` | the testbench through the sign-off command |
| `make cases` | regenerates the testbench cases from the reference model |
| `make own-checks` | the project's own checks of 1.0 (reset, gating, Vt mix, SRAM idle, scan shift, flat timing, power, IR map, MBIST on the final netlists) |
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
