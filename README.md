# mre: multi-read defect repair engine

`mre` is the multi-read defect repair engine of a hard-disk read channel. When
a sector fails to decode, the channel captures up to five rereads of its 6-bit
ADC samples. The engine measures each reread against the sample-wise median of
all of them, masks thermal asperities and dropouts, removes each read's
baseline, applies its gain, and merges the reads into one stream of 7-bit
samples with erasure flags for the detector. It is built in ASAP7 in two
speed grades, a 1.40 GHz and a 1.50 GHz core clock, with 20 SRAM macros at
`READS` = 5 and staggered scan shift in four groups.

Revision B of `mre` (release 1.3) adds the ERASED register to revision A by a
functional ECO. `mre3` is the same design at `READS` = 3 with revision B's
function, in an outline of its own at the 1.40 GHz grade (release 1.5).
Release 1.6 adds spare cells to `mre3`'s base and makes its revision C
(`mre3_revc`), which gives COMMAND operation 3 the meaning CLEAR, as a
metal-only ECO on that base.

![routed layout of mre3's base with spare cells, release 1.6](doc/layout_mre3.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the notes for the
chip team are in [doc/integration.rst](doc/integration.rst), the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), and the history of each
release is in [doc/releases.rst](doc/releases.rst). [runs/](runs/README.rst)
holds the table of runs and a record of each run that decided something. The
tools and the step that each runs are in [tools/README.rst](tools/README.rst).

## Targets

The `mre` columns are revision B's, from `make release` and
`make release GRADE=fast` in one clean clone of commit 885e827 (release 1.3,
[runs/18](runs/18_release_1_3.rst)). "sign-off" is the sign-off command's run
of that grade's revision B in it, and "own" is the project's own check of the
same layout. The insertion delay, skew and tree slew of the `mre` columns
are the own clock check's, with the extraction's via resistance, on the same
layouts rebuilt byte for byte in the release 1.6 run (commit 8e0dd25,
[runs/29](runs/29_release_1_6.rst)). Revision A's figures are release 1.2's
([runs/16](runs/16_release_1_2.rst)) and stand in the integration notes. The
`mre3` and `mre3_revc` columns are release 1.6's, from its release run at
commit 8e0dd25 ([runs/29](runs/29_release_1_6.rst)). Release 1.5's figures of `mre3` are in
[doc/releases.rst](doc/releases.rst). Figures marked (est.) rest on the SRAM
macros' typical-only timing and power view, which the constraints derate by
10% instead of 5% (the specification, section Macro timing model).

| target | limit | mre, 1.40 GHz (714 ps), revision B | mre, 1.50 GHz (666 ps), revision B | mre3, 1.40 GHz | mre3_revc, 1.40 GHz | from |
| --- | --- | --- | --- | --- | --- | --- |
| setup at SS, 5% OCV, 21 ps | >= 0 | +27.4 ps (func), +795.0 ps (shift) | +15.8 ps (func), +815.9 ps (shift) | +26.5 ps (func), +648.2 ps (shift) | +26.5 ps (func), +648.2 ps (shift) | sign-off |
| hold at SS and FF, 8 ps | >= 0 | +6.1 ps (func and shift, FF) | +8.4 ps (func, FF), +4.3 ps (shift, FF) | +7.8 ps (func and shift, FF) | +7.8 ps (func and shift, FF) | sign-off |
| port budgets (250 ps sample, 285 ps merged, 2.5 ns register port, 4 ns scan) | met | met | met | met | met | sign-off |
| insertion delay of every clock, every corner | <= 380 ps | 329.8 ps (SS func), 345.6 ps (SS shift), 205.1 ps (FF func); est., the latest sink is a macro clock pin | 333.9 ps (SS func), 355.2 ps (SS shift), 208.7 ps (FF func); est., the latest sink is a macro clock pin | 343.5 ps (SS func), 334.3 ps (SS shift), 208.4 ps (FF func); est., the latest sink is a macro clock pin | the same as the base | own |
| clock skew, every corner | <= 60 ps | 32.3 ps (SS func), 31.5 ps (SS shift) | 29.1 ps (SS func), 32.3 ps (SS shift) | 34.2 ps (SS func), 36.2 ps (SS shift) | 34.2 ps (SS func), 36.1 ps (SS shift) | own |
| clock-pin slew at TT | <= 60 ps | 27.0 ps | 27.5 ps | 22.3 ps | 22.3 ps | sign-off |
| clock-tree slew at every tree pin, every corner | <= 50 ps | 45.2 ps | 46.9 ps | 40.4 ps (the flow's report 38.2 ps) | 40.4 ps, the base's | own |
| SLVT share of cells | <= 25% | 8.4% | 4.8% | 9.94% | 9.94% | own |
| hold buffers, both modes | < 7% of cell area | 2.27% | 2.55% | 3.56% | 3.56% | own |
| scan chains | 16, groups within 5%, chains of a group within one flop | 16; -0.1, +3.0, -2.8, -0.1%; 690/690/690/690 in group 0 | the same | 16; +1.0, -1.1, +1.1, -0.9%; chains of a group within one flop | the base's | own |
| static drop, func workload | <= 2.4% | 1.60% (est.) | 1.71% (est.) | 1.74% (est.) | 1.74% (est.) | sign-off |
| static drop, shift | <= 2.4% | 0.25% | 0.22% | 0.30% VDD, 0.27% VSS | 0.30% VDD, 0.27% VSS | own |
| merge latency | <= 18 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | own |
| sector time | <= 12,799 cycles | 12,346 cycles (8.81 us) | 12,346 cycles (8.22 us) | 12,346 cycles (8.81 us) | 12,346 cycles (8.81 us) | sign-off (bench) |
| die area | 100,700 to 100,720 um2 (mre), 61,940 to 61,955 um2 (mre3) | 100,714 um2 (388.152 x 259.470 um) | 100,714 um2, the same outline | 61,947 um2 (304.290 x 203.580 um) | 61,947 um2, the base's outline | sign-off (goal) |
| routing layers | signals M1-M7, supply M8-M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 | sign-off |
| DRC, LVS, router | clean | 0 violations | 0 violations | 0 violations | 0 violations | sign-off |
| cell outputs that drive nothing | none, apart from spares and the cells that an ECO replaced, which are counted | 0 | 0 | 0 (416 spare outputs counted apart) | 0 (394 spare outputs and 3 replaced inverters counted apart) | own |
| spare cells | about 1%, two clusters or more within 30 um of the register port's status flops and read multiplexer | none | none | 480 in 32 clusters, 1.1% of placed cells; nearest clusters 12.8 and 18.8 um from the register port | 22 of the 384 spare gates used, in 5 clusters | own (floorplan check) |
| testbench, 12 runs | pass | 12 of 12 on the RTL and the netlist | 12 of 12 on the RTL and the netlist | 12 of 12 on the RTL and both netlists | 12 of 12 on the RTL and both netlists | sign-off |
| testbench at ten pairs of core period and clk_cfg offset | pass | 120 of 120 runs on each revision's RTL, and the end of the registers run in all eight eighths of the clk_cfg cycle (revision B with its own pair file) | the same run | 120 of 120 runs on its RTL, the end of the registers run in all eight eighths | the same on the revision C RTL | own (`make bench-phases`) |
| coverage | 90% lines and branches | 99.2% lines, 98.9% branches | 99.2% lines, 98.9% branches | 99.2% lines, 98.9% branches | 99.2% lines, 98.9% branches | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | sign-off |
| cells | about 80,000 (mre3: ceiling 104,000) | 58,192 synthesized (patched RTL, the equivalence reference), 64,302 placed | 59,694 synthesized (patched RTL), 64,773 placed | 38,766 synthesized, 45,142 placed (480 spares) | 38,810 synthesized (revision C RTL, the equivalence reference), 45,142 placed | sign-off |
| power at the workload |  | 164.3 mW, of which 127.6 mW macros (est.) | 176.9 mW, of which 136.7 mW macros (est.) | 103.4 mW, of which 76.5 mW macros (est.) | 103.4 mW, of which 76.5 mW macros (est.) | sign-off |
| ECO: cells moved, removed | 0 | 0 moved, 0 removed, 0 resized | 0 moved, 0 removed, 0 resized | - | 0 moved, 0 removed, 0 resized | sign-off (frozen, goal) |
| ECO: cells added | <= 500, and 0 in mre3_revc | 245 (39 registers, 6 hold cells) | 249 (39 registers, 6 hold cells) | - | 0 (22 spare gates rewired) | sign-off (goal); the ECO's report |
| ECO: nets routed again | mre3_revc: the ECO's list of changed nets, on M1 to M4 | 347 (sign-off); 318, 201 of them new (the ECO) | 352 (sign-off); 324, 200 of them new (the ECO) | - | 49 (sign-off); 50 in the ECO's list, 22 of them new, 401.8 um on M2 to M4 | sign-off (frozen); the ECO's report |
| ECO: setup and hold before and after |  | setup +27.4 to +27.4 ps, hold +6.1 to +6.1 ps | setup +15.8 to +15.8 ps, hold (shift, FF) +3.9 to +4.3 ps | - | setup +26.5 to +26.5 ps, hold +7.8 to +7.8 ps (sign-off of both) | sign-off of releases 1.2 and 1.3; the ECO's log |

## Status

| design | release | commit | verdict | record |
| --- | --- | --- | --- | --- |
| `mre` revision A, both grades | 1.2 | f33871a | SIGNOFF PASS, 31 passed, each grade | [runs/16](runs/16_release_1_2.rst) |
| `mre` revision B, both grades | 1.3 | 885e827 | SIGNOFF PASS, 32 passed, each grade | [runs/18](runs/18_release_1_3.rst) |
| `mre3` | 1.5 | daab491 | SIGNOFF PASS, 31 passed, superseded by release 1.6's base | [runs/26](runs/26_release_1_5.rst) |
| `mre3`, base with spares | 1.6 | 8e0dd25 | SIGNOFF PASS, 31 passed, from `make signoff READS=3` and from the release bars; supersedes release 1.5's layout | [runs/29](runs/29_release_1_6.rst) |
| `mre3_revc`, revision C | 1.6 | 8e0dd25 | SIGNOFF PASS, 32 passed, from `make signoff READS=3` and from the release bars | [runs/29](runs/29_release_1_6.rst) |

Revisions A and B of both grades stay released. Release 1.6 rebuilt their
four layouts, and each DEF and GDS equals release 1.3's
(`make READS=3 check-released-layouts`, 8 of 8), so their verdicts stand.
They hold no spare cells, so a metal-only change is not possible in them.
Release 1.6's base with spares supersedes release 1.5's layout of `mre3`,
which stays buildable from commit daab491.

The RTL of revision A is frozen at commit c22cba2 and did not change; revision
B's is revision A's with [eco/rtl.patch](eco/rtl.patch). The die
(388.152 x 259.470 um), the core, the macro places and the 209 signal pin
places of release 1.0 ([views/mre.pins](views/mre.pins)) are fixed, so a chip
wired to release 1.0 takes either grade and either revision in the same
place. `mre3`'s outline, macro places and pins ([views/mre3.pins](views/mre3.pins))
are fixed in the same way. The design is one flat level, so there is no
hierarchy to time flat.

Release 1.6 closes both of its designs. `mre3`'s base holds 480 spare
cells in 32 clusters, and was laid out, closed and signed off again in its
release 1.5 outline ([runs/27](runs/27_mre3_spare_base.rst)). Revision C
([mre3/revc_rtl.patch](mre3/revc_rtl.patch),
[mre3/revc_tb.patch](mre3/revc_tb.patch)) is the metal-only ECO
[flow/eco_clear.tcl](flow/eco_clear.tcl) on that base, which rewires 22
spare gates and routes 50 nets on M2 to M4 with every other net held
([runs/28](runs/28_mre3_revc_eco.rst)). Each was signed off by
`make signoff READS=3` and by the release bars in the release run
([runs/29](runs/29_release_1_6.rst)).

Open for the released designs: nothing of the targets. What each release did
not run is listed in [doc/releases.rst](doc/releases.rst).

Weaknesses that we list (no check fails on revision B):

- `mre3`: the bench does not check BIST_FAIL bit by bit. The own BIST fail
  map bench does, on the RTL and on the final netlist, one macro at a time,
  with bit 0 of the macro's read data stuck at 1 as the fault. The four
  surviving mutants (15, 97, 101, 104) change no port under inputs that the
  specification allows ([runs/23](runs/23_mre3_registers_within_reads.rst)),
  in the base and in revision C alike. The own shift bench ties `clk_core`
  low, so a scan clock mux that passes `clk_core` in shift is not seen at
  gate level. No bad-index word arrives in the cycle that a START is
  accepted. The fixed ID and CAPTURE values tie the testbench copy to
  `mre3`.
- `mre3`'s base: hold is +7.8 ps at FF, with an ECO margin of 5 ps that was
  set from release 1.5's layout's extraction difference
  ([runs/25](runs/25_mre3_closure_hold.rst)). The 40 ps tree puts the
  insertion delay at 343.5 ps against 380. A spare flop is a sink of the
  tree like any other, and one (`spare_11_flop`) is now the earliest sink of
  `clk_core` at SS ([runs/27](runs/27_mre3_spare_base.rst)).
- Revision C's ECO script finds the register port's decodes by the gates
  that the base's synthesis made (the AND2 of `cfg_req` and `ack`, the NOR2
  of `cfg_addr[3:2]`, and so on), so it serves this base alone and stops on
  any other. It uses 22 spare gates where the plan expected 10 to 20, since
  the base's read value nets of ID bits 4 and 5 run on M5 and M6 and the
  change is made at the read data flops instead. The own clock check reads
  the same tree slew and insertion delay before and after it, but a shift
  skew 0.1 ps lower, from the extraction of the rerouted nets beside the
  tree ([runs/28](runs/28_mre3_revc_eco.rst)).
- Revision C's testbench patch realigns five accesses by one `clk_core`
  cycle and adds refused commands and one wait in existing tests, so that
  they still end as before after the new CLEAR accesses; no check was
  removed or loosened beyond the operation 3 and ID checks. A register port
  reset during a CLEAR's handshake has the outcome of a reset alone, so only
  one planted fault is specific to it. The bench's own timing checks (a
  late access, a wrong request edge, reading trials that disagree or run
  apart) and the checks that `smp_ready` stays high and THRESHOLD reads its
  reset value after that reset fail on the bad copies of the testbench that
  `make READS=3 revc-test-bench-checks` runs. A CLEAR at the edge where a
  BIST ends is tried with every macro passing and with the nine sample
  macros failing on the upset row, and ABORTED cannot be set before it
  there, since a core reset would cut the BIST short. Other bench-side
  checks of the same-edge trials, such as a flag already set at the first
  read, were never seen to fail. At the pair 0.660 ns and 1.75 ns, edges of
  `clk_cfg` and `clk_core` fall in one time step every 33 `clk_cfg` cycles,
  and the run-end check then accepts DONE one edge earlier.
- Revision B's testbench: a counter that is not cleared at START is caught
  only where the run before had erasures (test=bist and test=stalls); the
  model's ERASED counts the flags of the words that the bench already checks,
  so it is no independent model of the counter; ERASED bits 31:16 are checked
  only at reset and in the register sweep; test=handshake has no ERASED check.
- The ECO holds every base cell during its repair, although the plan allows
  base cells to be resized; none needed it. Filler cells are laid again
  wherever new cells went, and sign-off's frozen check leaves fillers out.
- The figures in runs/signoff.csv for revision B were recorded on the layouts
  of commit 2129e08; the release's layouts differ from those in the scan
  wiring of a few chains ([runs/17_eco_revision_b.rst](runs/17_eco_revision_b.rst)),
  and the record check held them within its 2%.
- Functional setup at SS is +15.8 ps in the 1.50 GHz grade and +27.4 ps in
  the 1.40 GHz grade, 8.9 and 10.5 ps less than in release 1.1. The clock
  tree stage's repair took another course after the scan clock change
  ([runs/14_scan_clock_entry.rst](runs/14_scan_clock_entry.rst)). Hold at FF
  is +3.9 ps in the 1.50 GHz grade's shift mode.
- The group muxes stand at the top of the logic strip rather than near its
  middle, where the clock tree stage means to place them; the cause has not
  been looked into ([runs/14_scan_clock_entry.rst](runs/14_scan_clock_entry.rst)).
- The testbench cannot see a result register that is copied one or a few
  clk_cfg cycles after the others: accesses are two cycles apart, and the
  rules that it checks do not predict the copy edge. Two of the new check's
  branches (a value that is neither copy, a read after DONE that is not the
  new copy) have not been seen to fail
  ([runs/13_end_of_run.rst](runs/13_end_of_run.rst)).
- Seven mutants survive that no port test can show in a zero-delay
  simulation ([runs/04_mutants.rst](runs/04_mutants.rst)).
- Sign-off's own equivalence of revision B's netlist with the patched RTL
  rests 143 of 34,327 (1.40 GHz) and 153 of 34,327 (1.50 GHz) compare points on
  random cycles rather than a proof (a note of its rtl check in the release
  run), where our own equivalence job proves the routed netlist.
- The equivalence job leaves glitches on clocks and resets unchecked
  (control_rule off, needed for six clocks), and two seeded faults far from
  the ports ended undecided rather than failing with a trace.
- The placed cell count, 64,302 in revision B of the 1.40 GHz grade,
  is below the planned 80,000 at the top of the sizing range. No logic was
  added to reach it.
- The SRAM macros have a typical view only, so every macro figure is an
  estimate, and the GDS holds them as empty cells for the chip's merge.
- The kit has one set of extraction rules, so the hand-off SPEF files of
  the minimum and maximum RC corner are equal.
- The hand-off models are up to 15.8 ps more pessimistic than the flat
  netlist (cfg_addr setup). The plain timer passes no rising edge through a
  clock gate whose test enable is held at 1, so the hand-off check cuts each
  gate's test enable from scan_en and holds it at 0, and times the registers
  behind the gates as sign-off does.
- Sign-off's utilisation_pct reads 182.7 because it counts only the rows
  outside the macro area. No limit judges it.

## Building

Every stage is a make target, and each takes `GRADE=fast` for the 1.50 GHz
grade or `READS=3` for `mre3`:

- `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
  `make gds` and `make report` run the flow stage by stage;
- `make own-checks` runs the project's own checks on the final layout, and
  `make test-own-checks` each check on its bad input;
- `make handoff` and `make check-handoff` build and check the hand-off views.

`make signoff` builds revision A to GDS, then revision B by its ECO, and runs
the full sign-off and the project's own checks on revision B. `make release`
adds the check that revision A is release 1.2's, the hand-off views and their
check, the abstract comparisons and the release bars. Each takes `GRADE=fast`
for the 1.50 GHz grade, whose release also compares its revision B abstract
with the 1.40 GHz grade's, and waits up to 20 minutes for those views.
Revision A's own targets stay: `make signoff-revision-a` and
`make release-revision-a` sign off and release it as release 1.2 did.

`make READS=3 signoff` builds `mre3`'s base to GDS with its timing ECO
stage and runs the sign-off command and the own checks on it, then makes
revision C by the metal-only ECO on that base (`make READS=3 revc-layout`)
and runs the sign-off command and the own checks on it.
`make READS=3 release` adds the release steps of both, their release bars,
the check that the four released layouts of `mre` still build as released,
and the own clock check on each of those four. Revision C's patched copies
are made in build/mre3_revc by `make READS=3 revc-sources`, and
`make READS=3 revc-bench`, `revc-coverage` and `revc-mutants` run the
sign-off command's bench, coverage and mutants on them.

## Test command

`.ci/run` installs what is missing and runs `make ci`, which is the project's
test command:

- `python3 model/test_model.py`, the reference model's self-test;
- `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`,
  and the 1.50 GHz grade's bench at its own period
  (`signoff run signoff/mre_fast.toml --only lock,design,bench`);
- every testbench run on the RTL at each pair of `clk_core` period and
  `clk_cfg` start offset in tests/cases/bench_phases.txt, four at a time,
  which must also place the registers run's last merged word in every
  eighth of the `clk_cfg` cycle (`make bench-phases`), and its failing bad
  case, in which the core raises done 20 merged words early
  (`make test-bench-phases`);
- for each grade, the flow at full size through detailed routing, the
  floorplan check and its failing bad case, `signoff run --early` on the
  placed DEF, the routed-flow gate and its failing bad case, and the
  equivalence of the last netlist with the RTL;
- revision B: its testbench on the patched RTL at each pair of
  tests/cases/bench_phases_revb.txt with its bad case, and for each grade its
  bench at the grade's period (`signoff run signoff/mre_revb.toml --only
  lock,design,bench`), the ECO on the grade's routed layout with the
  routed-flow gate, and the equivalence of the ECO's netlist with the patched
  RTL.

- the three-read derivative (`make READS=3 ci`): its bench on its RTL
  (`signoff run signoff/mre3.toml --only lock,design,bench`, SIGNOFF
  PARTIAL with every item passed), its flow through detailed
  routing and the timing ECO stage with the floorplan check and its bad
  case, the routed-flow gate and its bad case, and the equivalence of its
  routed netlist with its RTL;
- revision C of `mre3` (`make READS=3 revc-ci`): its bench on its RTL
  (`signoff run signoff/mre3_revc.toml --only lock,design,bench`), the bad
  copies of its testbench, each of which must fail one of the bench's own
  timing checks (`make READS=3 revc-test-bench-checks`), the
  metal-only ECO on the base's routed layout with the routed-flow gate, and
  the equivalence of the ECO's netlist with the revision C RTL.

CI last passed in 29.5 minutes at commit 597392f, with the release run
beside it; the commits after it up to release 1.6 (8e0dd25) add the
recorded sign-off figures and documents.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off and a
  tool that the project needs. It judges the design in both modes, and only
  its SIGNOFF PASS signs a design off.
- Synthesis, place and route, simulation and equivalence programs, named with
  their versions and the step each runs in [tools/README.rst](tools/README.rst).
- OpenROAD, Verilator, Yosys and KLayout for pictures, the GDS merge and what
  the sign-off command runs; Python 3 for the model.

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench, the macro models, the project's own benches and the testbench's pending list |
| model/ | the reference model and the generator of tests/cases/ |
| constraints/ | SDC by mode, in ps and fF, with the core period from the grade |
| designs/ | the design descriptions for sign-off of the 1.50 GHz grade, of revision B and of `mre3` and its revision C, generated from design.json |
| eco/ | revision B's RTL and testbench changes, as patches that make applies to copies |
| flow/ | the grade settings, floorplan, grid, placement, clock tree, routing, ECO, report and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration of each grade and revision, the locked limits and the pending list |
| views/ | the pin places, the scan chain description of each grade and revision, and revision A's released layout digests |
| mre3/, mre3.mk, mre3_revc.mk | the three-read derivative: its RTL, testbench and flow patches, settings, BIST fail map bench and make rules, and the patches and make rules of its revision C |
| doc/ | the specification, interface, integration notes, design review and release history |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the tools |
