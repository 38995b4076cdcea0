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
the north edge, with the density of the cells drawn over them. Run R19 of
`runs/third_route.rst`, built by `make` with THREADS=6 from commit f3d959d.*

## Status

The design is **not signed off** at the top yet. The row decoder is: its full
sign-off run on layout R18 says `SIGNOFF PASS` (27 checks, setup +8.4 ps,
hold +5.7 ps, IR drop 0.219% against its 0.3% share, 59,600 cells against
60,000). The top's full run on layout R19, which holds R18's views, was
started after it and has not ended at this commit; the top's last complete
run (R15, on the row decoder of R14) passed every check but `levels`, which
needed the row decoder's pass. The RTL is frozen (`doc/specification.rst`,
section RTL freeze), with a die of 564.7 x 141.2 um; one post-freeze change
masks `out_last` during reset, found by the netlist reset check. Own checks on
R18 and R19: flat timing, reset (RTL and netlists), MBIST on the final
netlists, scan shift, clock gating, Vt mix and SRAM idle pass; power at three
loads and the IR map are running on R19.

The figures below come from runs R18 (row decoder) and R19 (top) of
`runs/third_route.rst`, built from commit f3d959d with THREADS=6, and from
the sign-off runs recorded at commit f0188a5, unless a row names another run.
Open items with their figures stand in `signoff/pending`.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.952 ns, 30 ps uncertainty | row decoder +8.4 ps in sign-off (R18); top +102.3 ps by the router (R19), +99.0 ps in sign-off on R15; flat across both levels +5.09 ps | met |
| hold at SS and FF | 8 ps uncertainty | row decoder +5.7 ps in sign-off (R18); top +9.5 ps by the router (R19); flat +6.10 ps | met |
| throughput (`stage_cycles x row_decoders / 4`) | at most 14,700 cycles | 14,311 (28,622 with two decoders, workload run) | met |
| row time in stage 1 | 860 cycles | 856 (row decoder unit testbench) | met |
| row decoder size at synthesis | at most 60,000 cells (1.5 x 40,000) | 59,600, buffers and ties aside | met |
| size of the block | about 80,000 cells | 146,024 synthesized with two decoders (26,824 + 2 x 59,600) | open: two decoders is the least the plan allows |
| SRAMs | 22 with four decoders | 16 with two decoders | follows the decoder count |
| outline | 4:1, 62% starting utilization | 564.7 x 141.2 um die, 61.5% at the floorplan | met, frozen |
| pin edges | LLRs south, output and status north, test west | floorplan check passes | met |
| static IR drop at full load (sign-off) | 0.3% in the row decoder, 2.1% at the top | row decoder 0.206% (VDD) and 0.219% (VSS) (R18); top 0.66% on both rails on R15, fed at the bump points | met at the row decoder; top on R19 pending its run |
| static IR drop at 1.25 x full load, own map | 3% | running on R19; 1.35% on a stand-in power and an earlier layout (estimate) | open, in `signoff/pending` |
| flops behind clock gates | at least 95% | 97.55% of 26,941 (final netlists) | met |
| SLVT cells | at most 32% | 0.02% (15 cells in each row decoder, from the ECO) | met |
| SRAMs while idle | none enabled, clocks stopped | 0 clock edges, 0 enables on 16 SRAMs (RTL and final netlists) | met |
| control outputs after reset | never unknown | 0 unknown on the RTL and on the final netlists | met |
| scan | 16 chains, every flop but TAP and synchronizers | 16 chains shift 256 bits each (final netlists, longest 3,351) | met |
| testbench | every run passes | all runs pass on the RTL and on the final netlists in sign-off (gatesim) at both levels | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | row decoder 99.8% and 99.8%, 96.7% and 85% caught (R18 sign-off); top 98.6% and 96.5%, 86.7% and 90% on R15 | met |
| testbench run time | under 40 s together | 43 to 54 s for the top's seven runs on a loaded machine | open, in `signoff/pending` |
| standard-cell power idle, quarter load | 15%, 40% of full load | idle 7.6%, quarter 31.0% of 26.14 mW at full load (final netlists of commit e05556f, typical corner; SRAM power 29.3 mW is an estimate); running on R19 | met on e05556f |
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
