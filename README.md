# juneberry-ecc

Juneberry-ecc is the soft-decision decoder of the read-retry path of an SSD
controller. It takes a 2 KB codeword as 64 rows of 256 four-bit LLRs, decodes
each row as a polar code by successive-cancellation list decoding with eight
paths, and ties the rows together with four Reed-Solomon codes over GF(2^8),
one for each of four decoding stages. The block is written in SystemVerilog
and laid out on the ASAP7 kit for 1.05 GHz, in two levels: the top
(`juneberry_ecc`) and the hardened row decoder (`row_decoder`), placed twice.

![Placed top level](doc/layout.png)

*The placed top level (541.5 x 135.5 um): the two row decoder tiles at the
ends, the input and output buffer SRAMs in the centre, the bus channel along
the north edge. Run P4 of `runs/first_placement.rst`, commit 381d6c5.*

## Status

The design is **not signed off**. Both levels are synthesized, placed with
scan stitched, and routed to a final database and GDS (runs R6 and R7 of
`runs/first_route.rst`). CI runs the flow through placement. The full sign-off
runs, power at the three loads, the IR map and flat timing are the next stage.
The figures below come from commit ab781d6 and the runs named in `runs/`.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.952 ns, 30 ps uncertainty | row decoder routed: +12.3 ps in sign-off's slack check (R6); top routed: +130.7 ps by the router's timing (R7) | open: the top's sign-off has not run |
| hold at SS and FF | 8 ps uncertainty | row decoder +8.3 ps in sign-off (R6); top +6.4 ps by the router (R7) | open: the top's sign-off has not run |
| throughput (`stage_cycles x row_decoders / 4`) | at most 14,700 cycles | 18,439 (workload run) | open |
| row time in stage 1 | 860 cycles | 1,116 (row decoder unit testbench) | open |
| size | about 80,000 cells | 137,379 synthesized with two decoders (S3, S4) | open |
| SRAMs | 22 with four decoders | 16 with two decoders | follows the decoder count |
| outline | 4:1, 62% starting utilization | 541.5 x 135.5 um, 62.6% placed | met |
| pin edges | LLRs south, output and status north, test west | floorplan check passes | met |
| flops behind clock gates | at least 95% | 97.15% of 22,195 (placed netlists) | met |
| SLVT cells | at most 32% | 0% | met |
| SRAMs while idle | none enabled, clocks stopped | 0 clock edges, 0 enables on 16 SRAMs (RTL) | met on RTL |
| control outputs after reset | never unknown | 0 unknown in four-state simulation (RTL) | met on RTL |
| scan | 16 chains, every flop but TAP and synchronizers | 16 chains shift 256 bits each (placed netlists) | met |
| testbench | every run passes | 10 of 10 runs pass on RTL | met |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 16, row decoder 26 and 14 | met |
| standard-cell power idle, quarter load | 15%, 40% of full load | not measured yet | open |
| static IR drop at 1.25 x full load | 3% | not measured yet | open |
| memory BIST through the TAP on the final netlist | passes | passes on RTL; no final netlist yet | open |

Open items with their figures stand in `signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit testbenches, the sign-off command's
design, bench and mutant checks at both levels, and the flow of both levels
through placement with equivalence checks, the early sign-off check and the
floorplan check. Other targets:

| target | does |
|---|---|
| `make synth-row_decoder`, `make place-juneberry_ecc` | one stage of one level; each stage restarts when its inputs' content changes |
| `make bench-juneberry_ecc` | the testbench through the sign-off command |
| `make cases` | regenerates the testbench cases from the reference model |
| `make own-checks` | the project's own checks (reset, gating, Vt mix, SRAM idle, scan shift) |
| `make signoff` | every level, then the own checks |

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
  modes and gating.
- `doc/interface.rst`: ports, packets, status words, TAP registers and resets.
- `doc/row_decoder.rst`, `doc/rs_decoder.rst`, `doc/units.rst`,
  `doc/test_access.rst`: the units.
- `doc/floorplan.rst`: floorplan and power grid, with the sizes derived.
- `doc/model.rst`, `doc/verification.rst`, `doc/checks.rst`: the reference
  model, the testbench and the own checks.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the runs that decided something.
