Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
budgets. A second review of the plan added S1 to S4, and the review of
revision B, the ERASED register by functional ECO, added R21 to R24, and the
review of the three-read derivative ``mre3`` added R25 to R29, and its
first release run added R30. The review of revision C of ``mre3``, CLEAR by
a metal-only change on a base with spare cells, added R31 to R33, and the
review of the low-power layout of revision B added R34 to R36. The core
reset at a command's end, found after release 1.8, added R37 to R39. Each
finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. The result column gives the
outcome in release 1.2, commit f33871a (runs/16), which ran every covering test
and check again for both grades, and a row says so where a test was not run.
Where a result gives two figures, they are those of the 1.40 GHz and the
1.50 GHz grade. R21 to R24 concern revision B, and their outcome is that of
release 1.3, commit 885e827 (runs/18). R25 to R30 concern ``mre3``, and their
outcome is that of release 1.5, commit daab491 (runs/26), in which ``mre3``
is signed off. R31 to R33 concern revision C, and their outcome is that of
release 1.6, commit 8e0dd25 (runs/29). R34 to R36 concern the low-power
layout, and their outcome is that of release 1.8 (runs/33). R37 to R39
concern every level, and their outcome is that of the sign-off runs of
runs/35, made without a release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Unflipped, a sample macro's clock pin sits 165 um up a cell-free
       channel; 25 fF behind that wire gives 170 to 270 ps of slew against
       the 60 ps clock slew limit.
     - high
     - Macros in back-to-back MX and R180 pairs, so clock, enable and address
       pins lie within 26 um of the logic strip.
     - Floorplan check (macro orientation); sign-off clocks check; the own
       clock-tree slew check.
     - pass: floorplan check, every sample macro MX or R180 at its frozen
       place; sign-off clocks, clock-pin slew 25.4 / 23.7 ps at TT; own tree
       slew at most 41.8 / 43.2 ps (runs/16)
   * - R2
     - Counted from a central address through two long transport hops, the
       first merged word leaves 19 to 20 cycles after the read address.
     - medium
     - Word counter copied into each read slice, lanes east of centre, output
       register bypassing an empty FIFO: 16 cycles.
     - Pass-2 latency script; bench workload run.
     - pass: 16 cycles in both grades, own latency check (runs/16)
   * - R3
     - The kit's SRAM models OR a write into the old word, failing March C-
       and any second sector.
     - medium
     - The project's own overwrite models behind both wrappers, named to
       sign-off as the macro models.
     - Bench runs of two sectors back to back and of BIST; BIST on the final
       netlist.
     - pass: bench stalls and bist on the RTL and both netlists; BIST on the
       final netlist, BIST_FAIL 0; both grades (runs/16)
   * - R4
     - With a unit's gate closed during a core reset the synchronous reset
       never reaches its valid flags, and false words reach the FIFO.
     - high
     - Every unit gate is held open while its domain is in reset; the reset
       stretch covers the deepest gated pipeline.
     - Gate-level simulation from random and all-ones starts; four-state run.
     - pass: every bench run on both netlists from three random starts and
       all ones; four-state run; both grades (runs/16)
   * - R5
     - The ports keep handshaking for two edges after their reset asserts, and
       a write can be acknowledged and then lost.
     - high
     - The registered reset level forces ``smp_ready``, ``mrg_valid``,
       ``cfg_ack`` and the command request low.
     - Bench reset runs in every cycle of a transfer, with an access in the
       first cycle after each reset.
     - pass: bench resets and handshake, both grades (runs/16)
   * - R6
     - A core reset in mid-pass or mid-BIST leaves results that read as a
       finished run or a BIST pass.
     - high
     - Command-outstanding bit, ABORTED on the core's reset level, done
       ignored until seen low after each command.
     - Bench runs with a core reset mid-pass and mid-BIST, then STATUS and a
       fresh command.
     - pass: bench resets and bist, both grades (runs/16)
   * - R7
     - After a core reset in mid-capture the front end goes on without a sync
       mark and its words land from address 0.
     - medium
     - A started bit per read, set by ``smp_start``, cleared by reset; words
       of an unstarted read are dropped and flagged.
     - Bench run with a core reset in mid-capture.
     - pass: bench resets, both grades (runs/16)
   * - R8
     - In shift the register port's flops and group-0 core flops share
       ``clk_scan0`` on two trees and one chain; hold is hidden by the
       functional false path.
     - medium
     - Register-port flops head one group-0 chain with a lockup latch; the
       flow repairs hold with ``scan_en`` and ``scan_mode`` free.
     - Sign-off hold in shift mode at the fast corner; shift simulation.
     - pass: shift hold +6.1 / +3.9 ps at FF; shift simulation of all 16
       chains in both grades (runs/16)
   * - R9
     - A checkerboard of bumps leaves each rail one bump per 5,000 um2 and a
       predicted drop of 2.5 to 2.9% against 2.4%.
     - medium
     - Superseded by S4: the bump array is fixed by the 50 um pitch, so the
       M8 and M9 straps are sized for one bump of each rail at every other
       site, each feeding the straps under a 16 um pad.
     - Sign-off static drop in func; the project's shift-mode drop script.
     - pass: 1.60% / 1.71% in func, 0.25% / 0.22% in shift (runs/16)
   * - R10
     - Fifteen macros with 10 um channels need 385 um, wider than the 62%
       outline at 8,400 um2 of cells.
     - medium
     - 8 um channels, flops counted at their scan size, floorplan derived
       again at any READS below 5.
     - Floorplan check in CI.
     - pass: floorplan check, 385.992 x 257.310 um at 62.1% in both grades
       (runs/16)
   * - R11
     - ``cells = 160000`` admits a 240,000-cell netlist where 80,000 are
       planned.
     - medium
     - None: the locked figure is a ceiling. The cell count is tracked at
       every synthesis against the planned 80,000.
     - Cell counts in the run records and the README.
     - recorded: 58,371 / 58,240 synthesized, 64,057 / 64,524 placed;
       sign-off size check passes (runs/16)
   * - R12
     - A gate closing at the last word strands the last segment's divider
       and write, or freezes pass-2 words and the FIFO.
     - high
     - A gate stays open while anything is in its unit's pipeline; sequencer,
       credits and FIFO are never gated.
     - Bench run ending with ``mrg_ready`` low, then released; two sectors
       back to back.
     - pass: bench stalls, both grades (runs/16)
   * - R13
     - A core reset shorter than the register port's synchronizer during the
       START handshake runs the command twice, or never.
     - high
     - Four-phase handshake; the core takes a request only after seeing it
       low; reset-level synchronizers reset to "partner in reset"; the core
       reset is stretched to 32 cycles.
     - Bench run with a core reset in each cycle of the handshake, at the
       minimum length and shorter.
     - pass: bench handshake, 48 offsets, and a request held across a reset,
       both grades (runs/16)
   * - R14
     - START during BIST or a run, capture during a pass, or N out of range
       meet a pass on one single-port macro or index missing macros.
     - high
     - Refusals while busy and for N outside 1 to READS, reported in STATUS;
       ``smp_ready`` low during a run and BIST.
     - Bench collision runs, N = 0 and N = READS + 1.
     - pass: bench collisions, both grades (runs/16)
   * - R15
     - Live word counts read across the crossing can read as 0 or 8,191.
     - medium
     - The register port reads only the copy taken at START.
     - Bench run reading counts during capture and after START.
     - pass: bench registers in both grades, and on the RTL at ten pairs of
       core period and register port clock offset (runs/16)
   * - R16
     - BIST leaves zero words with good parity, which a later START merges.
     - medium
     - BIST clears every count and started bit.
     - Bench run of START after BIST: all erasures.
     - pass: bench bist, case empty, both grades (runs/16)
   * - R17
     - Back-pressure shifts the parameter prefetch against the words.
     - medium
     - Two entry buffers switched by a segment-start bit carried with each
       word; every macro read registered in the cycle after the macro.
     - Bench run with ``mrg_ready`` falling 20 to 3 words before a segment
       boundary.
     - pass: bench stalls, both grades (runs/16)
   * - R18
     - Short, flat and empty segments divide by a fixed count or by zero; the
       median of two reads is undefined; a zero weight sum reaches the
       reciprocal.
     - medium
     - Sums normalized by valid words; empty or flat segments masked with
       weight 0; zero weight sum gives an erasure; median of two defined.
     - Model cases and bench runs ``short``, ``flat``, ``n2``.
     - pass: bench stalls (case short), flat and n2, both grades (runs/16);
       the model's self-test is not part of the release, and passed in CI at
       commit 006aef4
   * - R19
     - Leaving shift mode runs the core from scan data.
     - medium
     - ``scan_mode`` holds both reset synchronizers in reset.
     - Bench run returning from shift mode; four-state run.
     - pass: bench shift on the RTL and on both netlists, both grades
       (runs/16)
   * - R20
     - Ports without delays in one mode, and scan clocks timed apart, leave
       paths unconstrained.
     - medium
     - Every port has a delay or an exception in both modes; the four scan
       clocks are timed together; resets have a maximum delay.
     - ``signoff run --early`` in CI; full timing in both modes.
     - pass: early sign-off; constrained, sdc and slack in both modes; both
       grades (runs/16)
   * - S1
     - START with N = 0 is refused but done never rises, so software hangs;
       after a register port reset a refused BIST takes the old run's done
       as a pass.
     - high
     - The core returns an accepted bit with its acknowledge; REFUSED is
       set from it at once and the command is never outstanding.
     - Bench collision runs: N = 0, and BIST after a register port reset
       during a run.
     - pass: bench collisions and resets, both grades (runs/16)
   * - S2
     - The asynchronously asserted reset level forces ``mrg_valid``,
       ``smp_ready`` and ``cfg_ack`` low inside the partner's setup window.
     - high
     - Reset assertion and release both synchronous; ports forced from a
       registered level, so they change only on their own clock.
     - Bench reset runs; sign-off timing of the port paths.
     - pass: bench resets on the RTL and both netlists; port timing in both
       modes; both grades (runs/16)
   * - S3
     - Leaving shift mode gives only two cycles of reset, and a scanned
       ``mrg_valid`` can reach the port at edge 3.
     - medium
     - Unscanned stretch counter after each synchronizer: 32 core cycles and
       4 register-port cycles of reset on leaving shift, ports low
       throughout.
     - Bench run returning from shift mode.
     - pass: bench shift on the final netlist, both grades (runs/16); it
       first failed before the fix (runs/05)
   * - S4
     - Two offset 50 um bump arrays put VDD and VSS bumps 35 um apart, which
       a 50 um pitch does not allow.
     - medium
     - One 50 um array, VDD and VSS alternating, in the grid design and in
       the drop analysis of both modes.
     - Sign-off static drop; the project's shift-mode drop script.
     - pass: 1.60% / 1.71% in func, 0.25% / 0.22% in shift (runs/16)
   * - R21
     - Register port flops may stand only at the head of chain 0, ahead of its
       lockup latch. The 16 ERASED copy flops there make chain 0 702 flops
       long against 686 in chains 1 to 3, a spread of 16 where a group allows
       one. The new core flops are in group 3 and cannot even it out.
     - medium
     - Chain 0 hands twelve core flops from its end to chains 1 to 3, four
       each, by rewiring, so every group-0 chain holds 690. The counter
       flops are spread over the group-3 chains to within one flop.
     - The own scan check (``scripts/check_scan.tcl``) and the shift
       simulation through every chain, on both grades' revision B layouts.
     - pass: own scan check, 125 items in both grades, group 0 at 690 in
       every chain and group 3 at 690, 690, 691, 690; shift simulation
       through every chain, 16 items in both grades (runs/18)
   * - R22
     - The clock leaves nearest the output register can be those of read 4's
       slice or lane 5, both group 3 and gated off outside their pass. On such
       a leaf the gate closes about edge 8 after the last read address, while
       the last word is taken at edge 17, so about ten words' flags are lost
       (36,804 instead of 36,864 after BIST, up to 144 more with
       ``mrg_ready`` low at the end). The clear at START meets a closed gate
       too, so two STARTs after BIST read 8,192.
     - high
     - The 23 counter flops hang on an ungated leaf of the output FIFO's
       tree. The ECO script traces each new flop's clock path back to its
       clock mux and stops on a gate.
     - The ECO script's clock-path trace. Revision B testbench runs with two
       STARTs in a row, START after BIST, and ``mrg_ready`` low over the last
       words, in the gate-level simulation of sign-off's bench on both
       grades' revision B netlists.
     - pass: every new counter flop traced to a group-3 FIFO leaf with no
       gate, both grades; sign-off's gate-level bench on both revision B
       netlists, 24 of 24 (runs/18)
   * - R23
     - The results' qualified crossing names its sources one by one, so the
       16 paths from the new counter into the copy flops are unlisted and the
       crossings check fails both revision B configurations. Adding the name
       to the common file fails revision A, where it matches nothing.
     - medium
     - A qualified crossing entry for the counter, with its reason, in the
       revision B configurations only.
     - The crossings check of both revision B sign-off runs, with revision A's
       configuration unchanged.
     - pass: crossings 9 of 9 in both revision B sign-off runs; revision A's
       configuration unchanged (runs/18)
   * - R24
     - The plan had a register port reset keep the previous ERASED copy, while
       that reset returns every other register, CYCLES included, to its
       default. Built without a reset the copy reads unknown after power-up,
       and built with one it reads 0 against the plan.
     - medium
     - A register port reset returns ERASED to 0 like every other register.
       Only a core reset keeps the previous copy.
     - The register port reset runs of the revision B testbench, which read
       ERASED after the reset.
     - pass: bench resets on the patched RTL and on both revision B
       netlists (runs/18)
   * - R25
     - ``mre.v`` fixes each unit's stagger group for five reads. With only
       the READS default changed, slices 3 and 4 vanish and the groups hold
       about 2,460, 2,760, 1,130 and 1,410 flops against a quarter of about
       1,940 (5% allows 1,843 to 2,036). Stitching cannot help, since a chain
       stays in its group.
     - high
     - The derivative's RTL patch sets a group table for three reads from the
       first synthesis's flop counts per unit: register port, capture, slice 0
       and BIST in group 0; slice 1 and lanes 0 to 2 in group 1; slice 2, the
       sequencer and lane 3 in group 2; the median, the FIFO with the erasure
       count and lanes 4 and 5 in group 3 (the specification, section
       Derivative mre3).
     - The own scan check and the shift simulation through every chain on
       ``mre3``'s final layout.
     - pass: own scan check, 125 items, groups at +1.0, -1.1, +1.1 and -0.9%,
       chains of a group within one flop; shift simulation, 16 items
       (runs/26); the plan's first table gave group 1 +4.0% (runs/19)
   * - R26
     - The strip under the row, about 7,270 um2, would hold three slices,
       capture, register port, BIST and the sequencer at about 58%, while the
       east region runs near 18%; some read logic would be pushed 150 to
       220 um from its macros.
     - medium
     - Judged at the first placement, which showed another cause: with the
       parameter macros at the north of the east region the placer pulled
       every slice's estimator and correction east to them, the strip ran at
       28.3% and the east region at 33.1%, and the worst path was -742.5 ps.
       Each parameter macro now stands within its read's sample macros,
       level with the row; register port, BIST control and sequencer stay in
       the strip by the south pins, and the placement density is 0.60.
     - The first placement's densities, worst paths and layout picture
       before and after; the routed layout's timing in sign-off.
     - pass: worst placed slack -742.5 ps before and -497.2 ps after, at
       placement (runs/20); sign-off setup +18.5 ps and hold +8.7 ps on the
       final layout, no overflow, no router violation (runs/26), after the
       parameter macros were mirrored for the clock tree's slew (runs/24)
   * - R27
     - The plan said BIST_FAIL bits 19:12 read 0 at three reads, but bit 15+r
       is read r's parameter macro, so a check written from the plan fails
       correct RTL on a stuck bit 16, and bits 11:9 were left unstated.
     - medium
     - At three reads BIST_FAIL bits 8:0 and 17:15 carry fail bits, and bits
       14:9 and 19:18 read 0; CAPTURE bits 4:3 and 12:11 read 0 (the
       specification and the interface description, At three reads).
     - The testbench's BIST and registers runs on ``mre3``; an own bench of
       the BIST fail map, which breaks each of the 12 macros in turn
       (``make READS=3 check-bist-map``); BIST on the final netlist.
     - pass: BIST fail map bench, 26 items on the RTL and 26 on the final
       netlist, and each bad case fails (read 1's parameter macro reported at
       bit 12 on the RTL, a stuck-bit parameter macro model on the netlist);
       BIST on the final netlist, 4 items; bench bist and registers, with the
       register sweep of the fields that read 0, on the RTL and both netlists
       (runs/26)
   * - R28
     - Changing ``tb/mre_tb.sv`` to choose its case set, and rebasing
       ``eco/tb.patch``, would edit files on which four released sign-offs
       rest.
     - medium
     - The derivative's testbench change is a patch of its own,
       ``mre3/tb.patch``, applied by make to a copy after revision B's; the
       released testbench and patches stay locked.
     - The lock check of every configuration; the four released layouts
       rebuilt and compared; the derivative's bench on its RTL and netlists.
     - pass: lock check in ``mre3``'s sign-off; revisions A and B of both
       grades rebuilt with DEF and GDS equal to release 1.3's (runs/26);
       20 of 20 bench items on the RTL and 24 of 24 on the netlists once the
       copy keeps N within READS (R30)
   * - R29
     - With module ``mre`` kept and only the hand-off views renamed, the
       shipped netlist and GDS are not the views that were checked.
     - medium
     - The derivative's RTL patch names the top ``mre3``, and the benches'
       copies instantiate it, so every view from synthesis on carries the
       name.
     - The derivative's sign-off (bench, equivalence, LVS) and the hand-off
       check that loads each view.
     - pass: sign-off equiv, rtl and lvs on ``mre3``; the equivalence job on
       the routed netlist in CI; hand-off check, 78 items, every view naming
       ``mre3`` (runs/26)
   * - R30
     - Revision B's second registers run starts with N = 4. At three reads
       that START is a bad command, which the block must refuse, so the run
       ends with 0 of 6,144 merged words on the RTL and both netlists, and
       bench, gatesim, coverage and mutants stay open. The rule that the
       derivative's patches change only the case set and the top module left
       no way to close it short of editing the locked testbench.
     - high
     - The derivative's testbench copy keeps each command's N within READS
       (the second registers run at N = 3 at three reads) and may add checks;
       it removes or loosens none. The refusal of N = READS + 1 stays checked
       by test=collisions, which sends N = 4 at three reads. The locked
       pending row's reason says so.
     - The registers test on the derivative's RTL and netlists; a planted
       fault that accepts N = 4 at three reads; coverage and mutants judged on
       ``mre3``.
     - pass: bench 20 of 20, gatesim 24 of 24, coverage 99.2% of lines and
       98.9% of branches, mutants 29 of 30 and 17 of 20; the fault that takes
       N = 4 fails test=collisions in sign-off's faults check, and so do a
       fault at read index 3 and 4 and the five-read ID, each caught by a
       check that the copy adds (runs/23, runs/26)
   * - R31
     - The register port builds the send to the core from the same clear net
       as the four flags (``command_send = command_clear & ~status_busy &
       ~reset_seen``). Widened to every non-zero operation, as the plan first
       said, that net sends an idle block's CLEAR to the core. BUSY rises, the
       core refuses operation 3, REFUSED is set about four ``clk_cfg`` cycles
       later, and a START that another task writes in that window is refused.
     - high
     - The four flags get a clear net of their own, the COMMAND write with a
       non-zero operation. The send and the refusal at the write keep the
       START and BIST writes. The change is three cones, sized from the base
       netlist (the specification, section Revision C of mre3).
     - The revision C bench: a CLEAR on an idle block leaves BUSY low and
       REFUSED clear, and a START right after it runs. The planted fault that
       sets REFUSED on CLEAR.
     - release 1.6: the revision C bench passes its 12 runs on the RTL and
       on both netlists, and the fault that sets REFUSED on CLEAR fails
       test=collisions in sign-off's faults check, which caught 8 of 8.
   * - R32
     - An incremental detailed route also moves neighbouring nets and the
       clock trunks (revision B at 1.40 GHz: 347 nets routed again by
       sign-off's count against the ECO's 318). The [frozen] clock-tree item
       compares cells, places and sinks but not wires, and the plan held only
       V7 to M9, while the grid has straps on M5 to M7 and the trunks run
       there. A moved trunk would pass sign-off and shift the tree slew,
       which has 4.2 ps of margin, and the arrivals given to the chip.
     - high
     - Only the changed nets are routed, on M1 to M4, with every other net
       held. [frozen] holds V4 to M9, and the nets routed again are capped at
       the ECO's own list of changed nets.
     - Sign-off's frozen check (base layers, clock tree, held layers), its
       count of nets routed again against the ECO's list, and the own clock
       check before and after the ECO.
     - release 1.6: the frozen check passed 17 items with V4 to M9 held, 49 nets
       routed again against the ECO's 50, all on M1 to M4. The own clock check
       reads the same tree slew (40.4 ps) and insertion delay (343.5 ps)
       before and after the ECO, and a skew 0.1 ps lower in shift.
   * - R33
     - The plan put the register port's two clusters south of the east
       region. The derivative's floorplan had moved the register port into
       the strip by the south pins (about x = 229 to 248 um), while the east
       column starts at about x = 273 um, so those clusters would stand 30 to
       75 um from the status flops and read multiplexer, and the ECO's nets
       would run through the busiest part of the strip.
     - medium
     - The clusters near the register port are placed by query of its
       instances, within 30 um of its status flops and read multiplexer, and
       the floorplan check reports that distance.
     - The floorplan check's distance report on the base, and the ECO's
       report of each new net's length.
     - release 1.6: clusters 09 and 30 stand 12.8 and 18.8 um from the status
       flops or read data flops, whichever is farther, and a bad case with the
       nearby clusters moved away fails that item alone. The ECO's longest
       new net is 40.3 um.
   * - R34
     - The upper half of the cycle count (16 flops in the sequencer) loads on
       a START's grant and on the carry of the lower half, which rises only
       after 65,536 busy cycles. Every bench run ends well before that, so a
       gate enabled by the grant alone never shows a change while its enable
       is low, and an equivalence from reset meets the difference too deep to
       decide. A run stalled that long would read CYCLES 65,536 short.
     - medium
     - The equivalence job compares the level's RTL with revision B's
       register by register, with the kit's clock gate read as an enable, so
       each next state is compared in one step. The bound assertions stay as
       the second check, and both are seen to fail on a copy whose enable
       leaves out the carry.
     - The RTL equivalence job of the level and its bad case
       (``lp-equiv-rtl``, ``test-lp-equiv-rtl``), and the bound assertions
       over every bench run with a directed run to the carry
       (``lp-gating-assertions``, ``test-lp-gating-assertions``).
     - release 1.8: EQUIVALENT, 10,826 registers paired, with the clock
       gates read as enables. The copy without the carry fails at
       ``cycles_high[0]`` after one frame, with a trace. 12 of 12 bench runs
       pass with 39 assertions, each seen with its enable low, and the
       checker without the carry fails the directed run on that bank alone.
   * - R35
     - The clock tree stage finds the strip's top only among macros whose
       south edge lies above the core's centre (129.7 um). The sample row's
       south edge is at 91.76 um, so none qualifies, the muxes are set inside
       the macro row, and the legalizer drops them under the halo, to
       89.4 um. Built with the shared script the level keeps them there, and
       with the script edited in place every tree of revisions A and B moves.
     - low
     - The level takes the derivative's corrected query in a flow patch of
       its own, applied to a copy, and the run record gives the cause.
     - The rebuild of revisions A and B byte for byte, and the level's own
       clock check with the muxes' place.
     - release 1.8: the level's muxes stand at y = 46.2 um, in the middle
       of the strip, and every earlier released layout's DEF and GDS equal
       release 1.7's (12 of 12).
   * - R36
     - The tree builder's target is 50 ps at SS, and the own check reads a
       few ps above the builder. A tree trimmed until the builder just meets
       50 ps would read about 52 to 53 ps, and make signoff would fail.
     - low
     - The tree is built to 45 ps at SS, and each step that changes the
       tree's buffers is accepted only on the own clock check.
     - The own clock check on the level's final layout at every corner and
       mode, and at SS in both modes as the last step of the level's layout.
     - release 1.8: slowest tree slew 40.3 ps at SS (limit 50), with
       buffers sized by load and the BUFx8 macro trunk buffer.
   * - R37
     - A core reset whose first low sample falls at or just after the edge
       that takes a run's last merged word, or just after a BIST's end,
       reports ABORTED with the previous copies whenever no ``clk_cfg``
       edge falls between the rise of the done level and that of the reset
       level, since the core cleared its done level in reset and the
       register port gave the reset priority.
     - high
     - The core keeps its done level through a core reset, and the register
       port aborts one ``clk_cfg`` edge after it sees the reset, so that an
       end seen by then wins. The interface description gives the boundary
       in edges of the reset (a run's last word taken at edge 2, a BIST's
       last edge at edge 3).
     - The end-of-command reset bench at eight ``clk_cfg`` phases on every
       level's RTL, with its bad case (``reset-end``, ``test-reset-end``).
     - runs/35: 168 of 168 trials on every level; without the mend 84 of
       168 miss on revision B.
   * - R38
     - The delivered shift SDC holds ``scan_en`` at 1, and with the kit's
       Liberty OpenSTA then gives no rising clock to the registers behind
       the unit clock gates, which go untimed. The hand-off check hid this,
       because it cut every gate's SE from ``scan_en`` first.
     - medium
     - The SDC writer holds SE of every clock gate at 0 in the shift views,
       ahead of the constraints, and the check reads the netlist and SDC as
       delivered.
     - The hand-off check on every level, with a bad case that drops the
       gates' case (``check-handoff``, ``test-check-handoff``).
     - runs/34: no unconstrained endpoint and every shift clock pin timed on
       every level; the bad case fails on the registers behind the gates.
   * - R39
     - With a changed netlist, ``mre3``'s global placement can draw gates that
       read the sample macros' upper data pins over the macro row, and
       legalization then sets them in the east logic column, far from their
       slice. The base missed setup by 22 ps in sign-off.
     - medium
     - In the derivative's tree the place stage moves every cell that global
       placement leaves over the macro row down into the strip before
       legalization.
     - ``make READS=3 layout`` and the base's sign-off.
     - runs/35: the base's setup at SS rose from -22.2 ps (sign-off's slack
       group) to +37.3 ps in the base's sign-off, and revision C's ECO ran on
       that base.

