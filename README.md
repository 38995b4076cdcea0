# juneberry-ecc

Juneberry-ecc is the soft-decision decoder of the read-retry path of an SSD
controller. It takes a 2 KB codeword as 64 rows of 256 four-bit LLRs, decodes
each row as a polar code by successive-cancellation list decoding with eight
paths, and ties the rows together with four Reed-Solomon codes over GF(2^8),
one for each of four decoding stages. The block is written in SystemVerilog
and laid out on the ASAP7 kit for 1.05 GHz, in two levels: the top
(`juneberry_ecc`) and the hardened row decoder (`row_decoder`), placed twice.

![Routed top level](doc/layout.png)

*The routed top level (564.7 x 141.2 um): the two row decoder tiles at the
ends, the input and output buffer SRAMs in the centre, the bus channel along
the north edge, with the density of the cells drawn over them. Run R15 of
`runs/second_route.rst`, commit 0add35a.*

## Status

The design is **not signed off**. The RTL is frozen (`doc/specification.rst`,
section RTL freeze), with a die of 564.7 x 141.2 um. Both levels are routed to
a final database and GDS by `make`, and the full sign-off was started on both.
The row decoder's full sign-off run (R14) ended early when the machine ran
out of memory: it had failed size (60,411 cells against 60,000) and IR drop
(0.69% against its 0.3% share) and passed every other check it reached,
timing in all three modes included, but never reached its exceptions,
constrained, clocks and sdc checks. The top's full run (R15) had passed every
check it had reached when this was written, IR drop (0.66%) included, with
its DRC, coverage and mutant checks still running
(`runs/second_route.rst`); its `levels` check cannot pass while the row
decoder's does not. The throughput goal and the row time are now met by the
revised row decoder schedule. Own checks: flat timing, power at three loads,
MBIST on the final netlists, scan shift, clock gating, Vt mix and SRAM idle
pass; the reset check misses one sample on the netlists, and the IR map has
not run on the frozen layout.

The figures below come from the layouts of commit 0add35a (R14, R15) unless a
row names another, and from the runs named in
`runs/`. Open items with their figures stand in `signoff/pending`.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.952 ns, 30 ps uncertainty | row decoder +4.9 ps and top +99.0 ps in sign-off's slack check (R14, R15); flat across both levels +3.61 ps | met |
| hold at SS and FF | 8 ps uncertainty | row decoder +8.2 ps and top +9.6 ps at FF in sign-off; flat +9.36 ps | met |
| throughput (`stage_cycles x row_decoders / 4`) | at most 14,700 cycles | 14,311 (28,622 with two decoders, workload run) | met |
| row time in stage 1 | 860 cycles | 856 (row decoder unit testbench) | met |
| row decoder size at synthesis | at most 60,000 cells (1.5 x 40,000) | 60,411, buffers and ties aside | open, in `signoff/pending` |
| size of the block | about 80,000 cells | 148,574 synthesized with two decoders (26,974 + 2 x 60,800) | open: two decoders is the least the plan allows |
| SRAMs | 22 with four decoders | 16 with two decoders | follows the decoder count |
| outline | 4:1, 62% starting utilization | 564.7 x 141.2 um die, 61.5% at the floorplan | met, frozen |
| pin edges | LLRs south, output and status north, test west | floorplan check passes | met |
| static IR drop at full load (sign-off) | 0.3% in the row decoder, 2.1% at the top | row decoder 0.69% (VDD) and 0.63% (VSS); top 0.66% on both rails, fed at the bump points | open at the row decoder, in `signoff/pending` |
| static IR drop at 1.25 x full load, own map | 3% | not run on the frozen layout; 1.35% on a stand-in power and an earlier layout (estimate) | open, in `signoff/pending` |
| flops behind clock gates | at least 95% | 97.55% of 26,941 (final netlists) | met |
| SLVT cells | at most 32% | 0.33% (326 cells in each row decoder, from the ECO) | met |
| SRAMs while idle | none enabled, clocks stopped | 0 clock edges, 0 enables on 16 SRAMs (RTL and final netlists) | met |
| control outputs after reset | never unknown | 0 unknown on the RTL; 1 unknown sample of `out_last` on the final netlists | open, in `signoff/pending` |
| scan | 16 chains, every flop but TAP and synchronizers | 16 chains shift 256 bits each (final netlists, longest 3,351) | met |
| testbench | every run passes | all runs pass on the RTL and on the final netlists in sign-off (gatesim) at both levels | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 98.8% and 98.3%, 26 and 18 caught; row decoder 99.8% and 99.8%, 29 and 17 caught (`signoff run --only design,bench,coverage,mutants` on the frozen RTL) | met |
| testbench run time | under 40 s together | 43 to 54 s for the top's seven runs on a loaded machine | open, in `signoff/pending` |
| standard-cell power idle, quarter load | 15%, 40% of full load | idle 7.6%, quarter 31.0% of 26.14 mW at full load (final netlists of commit e05556f, typical corner; SRAM power 29.3 mW is an estimate) | met |
| memory BIST through the TAP on the final netlist | passes | passes in sign-off's gate simulation of each level and on both final netlists together | met |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit testbenches, the sign-off command's
design, bench, coverage and mutant checks at both levels, and the flow of
both levels through detailed routing, the ECO stage and fill, with the route
check, equivalence of the routed netlists, the early sign-off check and the
floorplan check. Other targets:

| target | does |
|---|---|
| `make synth-row_decoder`, `make final-juneberry_ecc` | one stage of one level; each stage restarts when its inputs' content changes |
| `make handoff-row_decoder` | the hand-off views of a level: GDS, DEF, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make bench-juneberry_ecc` | the testbench through the sign-off command |
| `make cases` | regenerates the testbench cases from the reference model |
| `make own-checks` | the project's own checks (reset, gating, Vt mix, SRAM idle, scan shift, flat timing, power, IR map, MBIST on the final netlists) |
| `make signoff` | every level from a clean checkout to GDS and sign-off, then the own checks |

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
