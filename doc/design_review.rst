Design review
=============

The plan was reviewed before any RTL was written, by working concrete cases
through it. Each finding below was fixed in the plan, and each has the test or
run that covers it. The last column gives the result on the design as it
stands, from the runs named in ``runs/second_route.rst`` and the checks in
``doc/checks.rst``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20 14

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR1
     - high
     - Stage 1 at the reference configuration needs about 970 cycles a row with
       depths 1 to 4 in the single-port tree memory, against the 860 that a
       14,000-cycle stage allows.
     - Only the channel and the shallow depths stay in the memory, deeper
       depths are flops with 8 processing elements a path, the deepest memory
       depth's g operands are prefetched, leaf pairs are decided in the loop,
       frozen bits take one cycle and all-frozen subtrees one metric update.
       The schedule is counted per depth in the row decoder note before RTL.
     - row decoder schedule table; unit testbench ``tb_row_decoder`` (T_row);
       ``test=workload`` (FIGURE stage_cycles) and the throughput goal
     - met: 856 cycles a row in stage 1, 14,311 against 14,700 (28,622 with
       two decoders)
   * - DR2
     - medium
     - A path that keeps both extensions while another keeps none would need
       its whole history copied inside a two-cycle loop.
     - Path memory in 8-bit segments with a pointer for each segment of each
       path, copied by the survivor crossbar.
     - ``tb_row_decoder`` rows where paths fork and die, compared bit for bit;
       mutants in the pointer logic
     - unit testbench passes; mutant bars met at the row decoder in sign-off
   * - DR3
     - high
     - ``trst_n`` held low on a board without a tester held ``in_ready`` low for
       good, and a held ``rst_n`` broke the JTAG chain.
     - Each reset quiets only its own domain's ports.
     - ``test=resets`` (each reset in mid-traffic, ``trst_n`` held low
       through a decode, access right after release)
     - both runs pass
   * - DR4
     - high
     - A clock gate closed by a stalled drain kept its flops out of reset, so
       stale beats came out after the reset. A gate whose enable resets to 0
       never clocks its flops at power-up.
     - Every gate enable is forced on during the synchronized reset, ``rst_n``
       lasts at least 8 cycles, and the port handshakes are gated by the
       synchronized reset.
     - four-state reset simulation; ``test=backpressure`` (reset during a
       stalled drain); gate simulation from random and all-ones starts
     - reset simulation passes on the RTL and on the final netlists (R18, R19),
       after ``out_last`` was masked like ``out_valid``; it had missed one
       sample of ``out_last`` on the netlists of R14 and R15. Sign-off's gate
       simulation from three random starts and from all ones passes at both
       levels
   * - DR5
     - high
     - With every SRAM gate closed March C- saw no clock edge. BIST during
       traffic overwrote the buffers, and two codewords reported normal status
       with wrong data.
     - BIST starts only with no codeword in flight, otherwise it is refused
       and the refusal is readable through the TAP; ``in_ready`` is low and every
       gate open during the run; buffers are empty afterwards.
     - ``test=mbist`` on RTL and on the final netlist
     - passes on the RTL, in sign-off's gate simulation of each level's final
       netlist, and on both final netlists together (``make mbist-netlist``)
   * - DR6
     - medium
     - A core reset after 500 beats of a codeword made beat 501 a header, and
       framing was lost for every later packet.
     - Framing by ``in_last``, a check field in the header, and a bad header or
       length drops beats through ``in_last`` with one error status.
     - ``test=malformed``; ``test=resets`` (reset in mid-packet, then a
       codeword)
     - both runs pass
   * - DR7
     - medium
     - ``p_2 = 18`` passed the configuration checks and left the RS decoder with
       no defined result; ``t + 1`` errors had no defined outcome.
     - ``p_s`` even and at most 16 is checked; an RS failure keeps the decided
       symbols, sets the stage's failure bit, and the codeword completes.
     - ``test=backpressure`` (``p_2 = 18`` rejected, a configuration change
       between codewords, ``t`` and ``t + 1`` errors in every stage)
     - both runs pass
   * - DR8
     - medium
     - The output buffer stacked over two rows of input buffer needed 126 um in
       a 104 um core.
     - Output buffer beside the input buffer, facing SRAMs share pin channels,
       utilization stated for each level.
     - floorplan check script in CI; layout picture
     - floorplan check passes on both placed levels
   * - DR9
     - medium
     - With one source point a bump the tiles' SRAM current alone dropped about
       2.5%, over the top's 2.1% share.
     - Each bump is given as points over its pad area, M8 and M9 straps are
       widened where needed, and the 2.1/0.3 split may move with the sum held
       at 2.4%.
     - sign-off IR drop at both levels; the project's IR map at 1.25 x full
       load with the specification's SRAM powers
     - sign-off's drop at full load: top 1.63% against 2.1% with the bumps as
       points over their pads and each row decoder at the power of its own
       run (R20); row decoder 0.219% against 0.3% (R18); own map at 1.25 x
       full load 1.49% (VDD) and 1.35% (VSS) for both levels together against
       3%

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20 14

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR10
     - high
     - A wrong SCL path in stage 4 carries wrong data bits along with the wrong
       symbol bit. The RS code corrects the symbol, nothing corrects the data,
       and the codeword leaves with a clean status.
     - Every row whose stage 4 symbol is corrected is decoded once more with
       ``F_4`` and ``S_4`` frozen to their known values, and its output row is
       replaced. The model does the same.
     - model test of a codeword whose stage 4 correction also mends data bits;
       ``test=workload`` and ``test=backpressure`` compare every output bit
     - model test and both runs pass
   * - DR11
     - high
     - ``rst_n`` falling just before a ``clk`` edge reached ``out_valid``,
       ``sts_valid`` and ``in_ready`` asynchronously, inside the neighbours' setup
       window.
     - ``reset_sync`` synchronizes the assertion as well as the release, and the
       port gating, synchronous resets and gate overrides all come from its
       clocked output.
     - ``test=resets`` (ports low within three edges, in step with ``clk``);
       crossing check of the reset
     - run passes; crossing check not run
   * - DR12
     - medium
     - A core reset during BIST left the TAP waiting for an answer, and a TAP
       reset during BIST left the controller waiting for an acknowledge.
     - A request still high when a core reset ends is answered ``aborted`` and
       starts nothing; a TAP reset drops the request, and the run ends
       ``bist_active`` without an acknowledge.
     - ``test=mbist`` (core reset during a run, TAP reset during a run); TAP and
       BIST unit testbench
     - run and unit testbench pass
   * - DR13
     - medium
     - BIST was granted over a codeword whose status had been taken but whose
       output beats were still waiting, or whose data was half received.
     - For BIST a packet is in flight from the cycle its header is accepted
       until its data beats, status word and output beats have all been
       transferred, so a grant never coincides with a header.
     - ``test=mbist`` (request during traffic refused)
     - run passes
   * - DR14
     - medium
     - Syndromes ``S_1 = 1`` and ``S_2`` to ``S_8 = 0`` give a locator of degree 0
       with 0 roots, which the degree and root tests accept as error-free.
     - The stage fails unless the Berlekamp-Massey length ``L`` is at most ``t``
       and both the degree and the number of roots equal ``L``.
     - RS model test and RS unit testbench with that syndrome pattern
     - model test and unit testbench pass

Review of the revised row decoder schedule
------------------------------------------

The schedule that keeps the channel LLRs in flops, never stores a depth 1
node, keeps the first-quarter code bits for the right depth 1 node and forms
the right depth 7 leaf inside the decision loop was reviewed against its RTL.
Each case was worked through the schedule and then run in the unit testbench
with directed and random rows from the reference model. Every row decoded bit
for bit, so the one finding concerns power.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20 14

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR17
     - low
     - The three SRAM clocks still open with the first load beat of any kind,
       although channel, mask and known-value beats now go to flops and only
       symbol beats reach a memory before the start. Row 1 of the unit
       testbench, loaded in the sequencer's order (16 channel and 4 known-value
       beats, then ``ctl_start``), has its memory clock enable high for 22
       cycles while the decoder is idle, and its first SRAM access (the first
       depth 2 write) comes 25 cycles after the enable rose. That is about 3%
       of the SRAM clock cycles of every row.
     - Raise the memory clock enable on symbol beats (``ld_kind`` 3, from the
       first boundary register on, so that the path memory write still follows
       two cycles later), on ``ctl_start`` and while the decoder is not idle.
       The first depth 2 write then comes four cycles after the enable rises.
     - a count of SRAM clock cycles before the first access in the unit
       testbench; the SRAM idle check covers only the idle state
     - fixed as proposed

Findings of the first layout and sign-off runs
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20 14

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR18
     - high
     - In scan shift ``test_mode`` bypasses ``reset_sync``, so ``rst_n`` reached
       ``in_ready``, ``out_valid`` and ``sts_valid`` through gates alone. With
       half of the 10 ns shift period outside the block at both ports, the
       path missed by 457 ps at SS in the flat timing of the shift mode.
     - The three handshakes are gated by the synchronizer's second stage
       (``rst_n_clocked``) in every mode. The flops' reset still follows the
       pin in test mode.
     - flat timing, shift mode; sign-off slack of the shift mode;
       ``test=resets``
     - flat timing of the shift mode passes (+803.26 ps of setup at SS); run passes
   * - DR19
     - medium
     - The top's scan ports were false paths in the functional and BIST
       modes, which left the first flop of every chain and the tiles'
       ``scan_in`` pins unconstrained (16 endpoints in the route check). Timed
       at the clk period instead, the paths to the tiles at the die's ends
       missed by up to 1 ns.
     - The scan outputs and the heads of the top's own chains pass an
       ``AND2`` with ``test_mode``, inserted when the chains are stitched, and
       the functional and BIST constraints hold ``scan_in`` at 0, since no
       scan flop takes its scan input outside shift. The false paths are
       gone. Gated by ``scan_en`` first, ``scan_out`` took a path from the
       free ``scan_en`` port in shift that missed by 1,583 ps, and a gate on
       the tiles' ``scan_in`` made sign-off's equivalence fail on six block
       inputs.
     - route check (unconstrained endpoints); sign-off's constrained check;
       scan shift check
     - route check: 0 unconstrained endpoints; sign-off equivalence of the top passes; scan shift passes on the final netlists
   * - DR20
     - medium
     - The row decoder's 64x64 register files dropped 6.2 mV (0.89% against
       the level's 0.3%) in sign-off's static drop, because the core grid's
       M5 straps crossed each 8 um wide macro only twice.
     - Dense M5 straps over every SRAM join each of its M4 supply bars to the
       M6 straps. In a grid-only analysis with the kit's SRAM power the
       drop at the register files fell from 13.7 to 2.0 mV at 0.63 V.
     - sign-off's ir check at both levels; ``make ir-map``
     - the register files left the worst place; the row decoder's drop is 0.69% at its logic, still over 0.3% (listed in ``signoff/pending``)
   * - DR21
     - low
     - An SRAM clock pin hung on a register leaf slowed that leaf to 88 ps of
       clock slew at TT (sign-off's limit is 60 ps) and clocked the SRAM
       about 65 ps after the flops that take its read data.
     - Each SRAM clock pin gets a buffer of its own on the leaf.
     - sign-off's clocks check at both levels
     - not checked: the row decoder's full run ended before its clocks check

Review of the scan chain allocation
-----------------------------------

With two row decoders the allocation planned for four left each decoder's
three chains at 3,351 flops and the top's ten at about 675, so shift took
twice the cycles that 16 balanced chains would. The new allocation was
reviewed before the RTL changed, by working the cases below through it:
pins on the tile edge, chain heads and tails at the top, shift timing across
the die, the ``test_mode`` gating of the ports and the checks that count
chains. The cases that showed no fault are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20 14

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR22
     - medium
     - A decoder share rounded from the proportional one misses the 5%
       balance at 3, 4 and 5 decoders and picks the worse of two splits at 5:
       three chains a decoder leave the top one chain of 6,750 flops, where
       two give a longest chain of 5,025.
     - The package takes the share next to the proportional one that gives
       the shorter longest chain: 6 and 4 chains at 2 decoders (longest 1,688
       planned), 4 and 4 at 3, 3 and 4 at 4, 2 and 6 at 5. No split of 16
       chains meets 5% at 3 to 5 decoders, so the target holds at 2.
     - the package evaluated at 2 to 5 decoders in the RTL simulator and in the
       floorplan check; ``make scan-chains``
     - R26 and R27: chains of 1,675 to 1,689 flops against a mean of 1,678.7 (+0.6% at most); ``make scan-chains`` and the scan shift check pass
   * - DR23
     - low
     - With a larger decoder (11,813 flops at 4 decoders) the rounded share
       gave 4 chains a decoder and none at the top, so ``scan_out`` of the top
       would have had no bits.
     - The smaller of the two shares is always below 16 over the decoder
       count, so the top keeps at least one chain.
     - the package's derivation
     - holds by construction
   * - DR24
     - medium
     - The floorplan check read ``DECODER_CHAINS`` from the package as a
       number. A derived count did not match, and both levels' checks in CI
       would have failed with "not found".
     - The check evaluates the package's integer constants in order, and
       counts the level's own chains against ``DECODER_CHAINS`` or
       ``TOP_CHAINS`` as well as all 16.
     - ``make floorplan-check`` at both levels in CI
     - the old placed layouts fail it (3 chains against 6, 10 own chains against 4)
   * - DR25
     - medium
     - Only the scan shift check sees all 16 chain lengths, and it does not
       run in CI, so an unbalanced split would land unnoticed.
     - ``make scan-chains`` traces the chains through both final netlists and
       fails when a chain lies more than 5% from the mean. CI runs it after
       the flow. The shift testbench's arguments are written before the
       verdict.
     - ``make scan-chains`` in CI
     - the R18 and R20 netlists fail it (3,351 and 675 flops against a mean of 1,678.7)
   * - DR26
     - low
     - Falling-edge scan flops go last in the last chain, where the last flop
       would launch into ``scan_out`` half a period early against a 50%
       budget outside.
     - None needed now: neither level has a falling-edge scan flop.
     - the stitching log (``Scan: chain N has M flops``)
     - no case; not covered by a check
   * - DR27
     - low
     - The stitching placed a synchronizer's first stage just ahead of its
       second only when it could see the other clock's flop behind it.
       ``u_request_sync`` has a synchronous reset gate there, so its first
       stage was stitched like any flop and its output also reached the scan
       input of ``fail_flags[23]``. The floorplan check's rule could not see
       it either.
     - The stitching and the floorplan check also know a synchronizer's first
       stage by its register name, and the check fails when a first stage
       reaches any flop but its second stage.
     - ``make floorplan-check`` at the top
     - the R20 placed layout fails it (2 flops reached)
   * - DR28
     - low
     - The sign-off configuration, the specification, the integration and
       floorplan notes and the README still gave three chains a decoder and the
       old port slices.
     - Updated with the change.
     - this change
     - done
   * - DR29
     - medium
     - The layout repairs hold with the functional constraints, which hold
       ``scan_in`` at 0, so the paths from the scan ports into the tiles are
       timed in shift alone. With six chains a decoder, R22 left
       ``scan_in[6]`` to the west tile's ``scan_in[2]`` at -70.2 ps (SS) and
       -55.5 ps (FF) against the tile's timing view, in the flat timing check
       of the top alone. Sign-off of the top reads the same view.
     - The top's ECO stage also repairs hold with the shift constraints, and
       reads the functional ones back.
     - ``make flat-timing``; sign-off's slack check of the top in shift
     - R27: -38.6 ps to +8.0 ps in the ECO (818 hold buffers); flat timing passes, +25.7 ps at the tile's scan pins against the view at FF

No fault was found in these cases. The tile's north edge takes the six more
scan pins (174 signal pins on 151 um of M5). Each decoder chain starts and
ends at the north edge. The mirrored west tile's scan pins lie about 16 to
150 um from the west edge and the east tile's about 415 to 548 um, and in
sign-off of R20 the shift paths to and from them had at least +3.81 ns of
setup at SS and +39 ps of hold at FF. The top's four chains start and end at
least 214 um from the west ports, as its ten did, and take about twice the
scan wire (an estimate of 30 mm against 15 mm). ``test_mode`` gates the ports
by whether they feed a tile, not by index, so the new split needs no change
there. Note that the layout repaired hold with the functional constraints
only, where ``scan_in`` is held at 0, so hold in shift from the scan ports to
the tiles was judged by sign-off alone (+39 ps at ``scan_in[11]`` on R20).
The first layout with the new split missed there (DR29).

Review of the four-decoder derivative
-------------------------------------

The plan for ``juneberry_ecc_x4`` was reviewed from the requirements and the
plan before its RTL changed. DR30 and DR31 were faults in the plan, the rest
cases taken into it. The numbers below are the derivative's own.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20 14

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR30
     - high
     - 1.0 takes 28,622 cycles a stage, 27,392 of them row decoding. If the
       other 1,230 were per stage, four decoders would take
       16 x 856 + 1,230 = 14,926 cycles, over the goal of 14,700, before the
       outer tiles' added register stages.
     - The stage is budgeted from 1.0's bench trace before the RTL changes
       (specification, schedule and throughput): most of the 1,230 cycles are
       per row and halve, and the first x4 run gave 14,623. The reload, the
       largest part that the sequencer sets, is then shortened with four
       decoders (``EARLY_RELOAD``).
     - budget table in the specification; the derivative's workload run and
       its goal ``bench_stage_cycles`` at most 14,700
     - met: 14,478 cycles a stage in the derivative's workload run (RTL, and
       ``bench_stage_cycles`` in sign-off of D5), 1.5% under the goal; the
       budget matched the trace to the cycle
   * - DR31
     - medium
     - Bus registers in a strip south of tiles whose pins face north would put
       about 600 tile nets 121 um down and back over a tile that blocks M1 to
       M6.
     - Each tile's bus registers stand in the channel next to its pins: the
       floorplan holds each tile's inbound and outbound stage in a box over
       the pins it serves. With the tiles on the south edge the channel takes
       the 62 um that the 4:1 outline leaves.
     - the floorplan check (every bus register inside its box, seen to fail on
       a moved register); placed and routed timing of the derivative at SS
     - met: 699 bus registers inside their eight boxes (floorplan check of D5);
       setup +96.7 ps at placement where the full-width boxes of D1 gave
       -150 ps; sign-off of D5 +37.9 ps at SS and +5.9 ps of hold at FF
   * - DR32
     - medium
     - Four top chains balance within 5% only while the top holds at most about
       7,090 flops, and no count of top chains balances between about 7,100
       and 7,870. The derivative's top holds 7,122.
     - The package fills the top's own chains to the mean and gives each tile
       chain ``FOLLOW_FLOPS`` of the top's flops, stitched behind the tile.
     - the floorplan check (chain count, flops behind each tile, seen to fail
       on a changed flop count); ``make scan-chains`` and scan shift through
       every chain on the derivative's final netlist
     - met: 28 chains of 1,690 or 1,691 flops (mean 1,690.5), 15 of the
       top's flops behind each tile chain, 256 bits shifted through each on
       the final netlists of D5
   * - DR33
     - medium
     - The BIST bus gains a register stage to the outer tiles. A wait timed
       for 1.0's depth could end before the farthest tile's last compare.
     - The controller's drain allows eight register stages each way. The
       farthest tile is three stages away each way and its collar takes four,
       so its last compare lands ten cycles after the last operation, within
       the 22-cycle drain.
     - MBIST through the TAP on the derivative's final netlist, with a stuck
       bit planted in an outer tile's SRAM model and seen as a failure
     - met: the BIST reads ``20080000``, FAIL with the flag of tile 3's tree
       memory alone, for a stuck bit in that SRAM's model; the plain MBIST
       check fails on the same run; without the fault it passes in 15,868
       cycles. Each tile memory holds 64 words, and the sweep over 256
       addresses leaves 192 operations after its last compare, so no planted
       fault can land inside the drain itself
   * - DR34
     - medium
     - Both tops would elaborate a module named ``juneberry_ecc`` with the same
       IDCODE and different ports, so hand-off views clash in one chip and a
       tester cannot tell the two apart.
     - ``JUNEBERRY_TOP`` names the derivative's top ``juneberry_ecc_x4``, and
       the part number follows the decoder count (``1EC04001``).
     - the hand-off views' cell names; the testbench's IDCODE check of the
       top it runs
     - met: GDS top cell, LEF macro, Liberty cell and library, netlist module
       and DEF design are all ``juneberry_ecc_x4``; the bench reads
       ``1EC04001`` from the derivative and ``1EC00001`` from 1.0 in the
       resets and mbist runs

   * - DR35
     - medium
     - A stuck bit in one list path's encoded partial-sum term of one tile
       passed every run: bit 4 of the path-memory term of slot 6 in tile 3,
       held at 0 (mutant 16 of the derivative's draw). The path that is
       decided at the end sits in slot 0 at nearly every build, so a fault in
       another slot changes no decision.
     - The model follows the partial-sum build per slot and injects each of
       the 128 stuck bits of the encoded path-memory terms (8 slots, 8 bits,
       2 values). ``model/gen_path_rows.py`` draws rows on an erasure channel
       whose tied leaves put the decided path in a chosen slot at a build,
       and the run ``paths`` carries 23 of them to every decoder in two
       codewords that correct nothing.
     - run ``paths`` in the derivative's bench; the model's fault counts in
       the model note; the mutant build of the derivative's draw
     - the rows show 102 of the 128 faults in the model, none of slot 7;
       mutant 16 fails ``paths`` (status word 2 is ``10010b03``, expected
       ``10000b03``), which passes with no mutant
   * - DR36
     - medium
     - A core reset leaves a row decoder's ``depth`` where it fell, and the
       first row after it must still start from the root. Entering that row
       at the old depth plus one (mutant 25 of the derivative's draw) passed,
       because the rows after the reset in ``resets`` have data bits only at
       positions 62 and 63 below leaf 64 in stage 1.
     - ``resets`` gains a core reset 500 cycles after the last beat of a
       reference codeword, in the middle of its stage 1 rows, and a reference
       codeword after it, whose stage 1 has data bits among the first 32
       leaves.
     - phases 2 and 3 of ``resets``; the mutant build of the derivative's draw
     - mutant 25 fails ``resets`` (phase 3: status word 1 is ``1001040d``,
       expected ``1000040d``), which passes with no mutant
   * - DR37
     - high
     - A core reset while the BIST acknowledge is high, in both tops, must not
       lose the answer or let the TAP take a result and flags that change in
       its sampling cycle. The TAP's acknowledge synchronizer has no reset, so
       it can show the acknowledge high for two ``tck`` edges after the core
       reset cleared it.
     - The controller's request synchronizer has no reset, and while the
       acknowledge and the synchronized request are high a core reset leaves
       the acknowledge, the result and the fail flags alone; the acknowledge
       falls once the request is seen low.
     - the unit bench's sweep of 474 core resets across the answer at ``tck``
       20 and 49 ns, with and without a stuck cell; ``mbist`` in both tops'
       benches
     - before the change 48 resets of the sweep read ``00000000`` or
       ``00000400`` and ``mbist`` failed at both tops (``00000000``); after it
       every read gives the run's answer or result 4 with flags 0

Two cases were noted without a fault. The idle share rises with four tiles, and
the top's logic works twice as hard in a centre half as wide, so the drop map is
read at the centre as well. The power and IR map checks of the derivative
(``doc/checks.rst``) give both.

Findings while writing the specification
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20 14

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR15
     - medium
     - Paths 1 to 7 start at a saturated metric. With a 10-bit saturating
       metric a real path that saturates ties with them, and the list keeps a
       path that never existed.
     - Path metrics are 13 bits, which a real path never saturates
       (256 x 31 = 7936), with the start value 8191.
     - ``tb_row_decoder`` rows at high noise, compared bit for bit
     - unit testbench passes
   * - DR16
     - low
     - A row decoder whose clock gate is closed while idle loses the first load
       beat, because the enable can only be registered after the beat arrives.
     - The boundary input flops of the row decoder stay on the free clock, and
       their ``ld_valid`` opens the gate for the rest.
     - ``tb_row_decoder`` loads after idle; ``test=quarter``
     - both pass
