# mre: multi-read defect repair engine

`mre` is the multi-read defect repair engine of a hard-disk read channel. When
a sector fails to decode, the channel captures up to five rereads of its 6-bit
ADC samples. The engine measures each reread against the sample-wise median of
all of them, masks thermal asperities and dropouts, removes each read's
baseline, applies its gain, and merges the reads into one stream of 7-bit
samples with erasure flags for the detector. It is built in ASAP7 in two
speed grades, a 1.40 GHz and a 1.50 GHz core clock, with 20 SRAM macros at
`READS` = 5 and staggered scan shift in four groups.

Release 1.3 is revision B. It adds one result register, ERASED (0x07), which
counts the erased samples of the last repaired sector, and the revision field
of ID (bits 7:4 = 1), by a functional ECO on each grade's routed layout of
release 1.2, which is revision A. Revision A's RTL, testbench and flow stay as
released, and make still rebuilds its layouts byte for byte. Revision B's RTL
and testbench changes are patches in [eco/](eco/), and the ECO is the script
[flow/eco_erased.tcl](flow/eco_erased.tcl).

Release 1.4 added `mre3`, the three-read derivative: the same design at
`READS` = 3 with revision B's function, in an outline of its own (3:2, 9
sample and 3 parameter macros) at the 1.40 GHz grade, built by `make
READS=3`. Its changes are patches in [mre3/](mre3/) that make applies to
copies after revision B's, so revisions A and B still build as released.
Release 1.5 signs `mre3` off: its testbench copy keeps each command's read
count within READS and adds checks, and its clock tree was rebuilt under the
slew limit (see Status).

![routed layout of the 1.40 GHz grade, revision B](doc/layout.png)

The routed layout of the 1.50 GHz grade's revision B is
[doc/layout_fast.png](doc/layout_fast.png): the same outline, macros and pins,
with its own placement. The routed layout of `mre3` is
[doc/layout_mre3.png](doc/layout_mre3.png): the sample macros in a row along
the north edge with each parameter macro within its read's (mirrored, clock
pin at its foot), the logic strip under them and the merge lanes and output
FIFO in the east column.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the notes for the
chip team are in [doc/integration.rst](doc/integration.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets

Every figure below is revision B's and comes from `make release` and
`make release GRADE=fast` in one clean clone of commit 885e827 (release 1.3,
[runs/18_release_1_3.rst](runs/18_release_1_3.rst)), the first for the
1.40 GHz grade and the second for the 1.50 GHz grade. "sign-off" is the
sign-off command's run of that grade's revision B in it; "own" is the
project's own check of the same layout. Figures marked (est.) rest on the SRAM
macros' typical-only timing and power view, which the constraints derate by
10% instead of 5% (the specification, section Macro timing model). Revision
A's figures are those of release 1.2 ([runs/16_release_1_2.rst](runs/16_release_1_2.rst)),
whose layouts the release rebuilt unchanged. The `mre3` column comes from
`make release READS=3` in one clean clone of commit daab491 (release 1.5,
[runs/26_release_1_5.rst](runs/26_release_1_5.rst)): "sign-off" is the
sign-off command's run on `mre3`'s final layout in it (SIGNOFF PASS), and
"own" the project's own check of that layout. `mre3`'s limits are the
block's, with a cell ceiling of 104,000 and its own 3:2 outline at 62%
starting utilization in place of the block's die.

| target | limit | 1.40 GHz (714 ps) | 1.50 GHz (666 ps) | mre3, 1.40 GHz | from |
| --- | --- | --- | --- | --- | --- |
| setup at SS, 5% OCV, 21 ps | >= 0 | +27.4 ps (func), +795.0 ps (shift) | +15.8 ps (func), +815.9 ps (shift) | +18.5 ps (func), +628.5 ps (shift) | sign-off |
| hold at SS and FF, 8 ps | >= 0 | +6.1 ps (func and shift, FF) | +8.4 ps (func, FF), +4.3 ps (shift, FF) | +9.5 ps (func, FF), +8.7 ps (shift, FF) | sign-off |
| port budgets (250 ps sample, 285 ps merged, 2.5 ns register port, 4 ns scan) | met | met | met | met | sign-off |
| insertion delay of every clock, every corner | <= 380 ps | 319.9 ps (SS func), 334.9 ps (SS shift, clk_scan0), 195.2 ps (FF func); est., the latest sink is a macro clock pin | 325.6 ps (SS func), 344.3 ps (SS shift, clk_scan0), 198.1 ps (FF func); est., the latest sink is a macro clock pin | 336.1 ps (SS func), 329.9 ps (SS shift, clk_scan3), 204.0 ps (FF func); est., the latest sink is a sample macro's clock pin | own |
| clock skew, every corner | <= 60 ps | 31.0 ps (SS func), 29.6 ps (SS shift) | 29.4 ps (SS func), 29.6 ps (SS shift) | 34.5 ps (SS func), 45.6 ps (SS shift, clk_scan0) | own |
| clock-pin slew at TT | <= 60 ps | 27.0 ps | 27.5 ps | 22.5 ps | sign-off |
| clock-tree slew at every tree pin, every corner | <= 50 ps | 41.8 ps | 43.2 ps | 45.8 ps (SS; 42.9 ps in the flow's report) | own |
| SLVT share of cells | <= 25% | 8.4% | 4.8% | 10.02% | own |
| hold buffers, both modes | < 7% of cell area | 2.27% | 2.55% | 3.45% | own |
| scan chains | 16, groups within 5%, chains of a group within one flop | 16; -0.1, +3.0, -2.8, -0.1%; 690/690/690/690 in group 0 | the same | 16; +1.0, -1.1, +1.1, -0.9%; 489 to 490 flops in group 0 | own |
| static drop, func workload | <= 2.4% | 1.60% (est.) | 1.71% (est.) | 1.86% (est.) | sign-off |
| static drop, shift | <= 2.4% | 0.25% | 0.22% | 0.31% | own |
| merge latency | <= 18 cycles | 16 cycles | 16 cycles | 16 cycles | own |
| sector time | <= 12,799 cycles | 12,346 cycles (8.81 us) | 12,346 cycles (8.22 us) | 12,346 cycles (8.81 us) | sign-off (bench) |
| die area | 100,700 to 100,720 um2 | 100,714 um2 (388.152 x 259.470 um) | 100,714 um2, the same outline | 61,947 um2 (304.290 x 203.580 um, 3:2), 61.9% at the floorplan; goal 61,940 to 61,955 um2 met | sign-off (goal) |
| routing layers | signals M1-M7, supply M8-M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 | sign-off |
| DRC, LVS, router | clean | 0 violations | 0 violations | 0 violations | sign-off |
| cell outputs that drive nothing | none | 0 | 0 | 0 | own |
| testbench, 12 runs | pass | 12 of 12 on the RTL and the netlist | 12 of 12 on the RTL and the netlist | 12 of 12 on the RTL and both netlists | sign-off |
| testbench at ten pairs of core period and clk_cfg offset | pass | 120 of 120 runs on each revision's RTL, and the end of the registers run in all eight eighths of the clk_cfg cycle (revision B with its own pair file) | the same run | 120 of 120 runs, and all eight eighths reached | own (`make bench-phases`) |
| coverage | 90% lines and branches | 99.2% lines, 98.9% branches | 99.2% lines, 98.9% branches | 99.2% lines, 98.9% branches | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | 29 of 30, 17 of 20 | sign-off |
| cells | about 80,000 | 58,192 synthesized (patched RTL, the equivalence reference), 64,302 placed | 59,694 synthesized (patched RTL), 64,773 placed | 38,766 synthesized, 44,296 placed (limit 104,000) | sign-off |
| power at the workload |  | 164.3 mW, of which 127.6 mW macros (est.) | 176.9 mW, of which 136.7 mW macros (est.) | 103.0 mW, of which 76.5 mW macros (est.) | sign-off |
| ECO: cells moved, removed | 0 | 0 moved, 0 removed, 0 resized | 0 moved, 0 removed, 0 resized | no functional ECO | sign-off (frozen, goal) |
| ECO: cells added | <= 500 | 245 (39 registers, 6 hold cells) | 249 (39 registers, 6 hold cells) | - | sign-off (goal); the ECO's report |
| ECO: nets routed again |  | 347 (sign-off); 318, 201 of them new (the ECO) | 352 (sign-off); 324, 200 of them new (the ECO) | 423 (the timing ECO stage) | sign-off (frozen); the ECO's report |
| ECO: setup and hold before and after |  | setup +27.4 to +27.4 ps, hold +6.1 to +6.1 ps | setup +15.8 to +15.8 ps, hold (shift, FF) +3.9 to +4.3 ps | the timing ECO stage after routing: no setup repair needed; hold +2.8 to +8.6 ps in its own timing at FF (+10.8 ps in the flow's final report), 201 hold buffers at a 5 ps margin | sign-off of release 1.2 and of this release; for mre3 the ECO's log (runs/25) |

## Status

Release 1.5 (commit daab491) signs off the three-read derivative `mre3`. In
one clean clone with nothing built, `make release READS=3` gave **SIGNOFF
PASS, 31 passed** from `make signoff READS=3` and **SIGNOFF PASS, 31
passed** from `signoff run --release`, and exited 0 after 1 h 24 min
([runs/26_release_1_5.rst](runs/26_release_1_5.rst)). Every one of the
project's own checks passed on `mre3`'s layout and failed on its bad input.
So did the hand-off check, the floorplan check and the BIST fail map bench,
which now also runs on the final netlist. The final layout is the one whose
figures runs/signoff.csv recorded (`--record`, commit db67e82). Its DEF md5 is
eb1b24a6.

Three changes closed what release 1.4 left open:

- The derivative's testbench copy keeps each command's N within READS. The
  second registers run now asks for N = 3 at three reads, and test=collisions
  still checks that N = 4 is refused. The copy also adds checks: ID against
  0x4D524513, words of read index 3 and 4, and scan clocks running through a
  functional run. The bench fails on each of three faults planted in the
  derivative's RTL: a START with N = 4 that is taken, index 3 and 4 words
  dropped without the flag, and the five-read ID
  ([runs/23](runs/23_mre3_registers_within_reads.rst)).
- The own checks' extraction had left out the kit's via resistance. That is
  why they read 46.2 ps at a parameter macro's clock pin where sign-off's
  extraction gives 51.3 ps. The parameter macros are now mirrored, so their
  clock pins face the strip, and the tree is built to 40 ps. The slowest tree
  slew is now 45.8 ps ([runs/24](runs/24_mre3_clock_tree.rst)).
- With the block's 10 ps margin, the timing ECO stage inserted about 1,000
  hold buffers on the new tree's layout, mostly for endpoints that were
  already above that margin. Its hold margin is now 5 ps, set from the 4.7 ps
  by which sign-off's extraction can read hold lower than the flow's. It
  inserts 201 buffers, and sign-off's hold is +8.7 ps
  ([runs/25](runs/25_mre3_closure_hold.rst)).

Revisions A and B of both grades stay released. The release rebuilt their
four layouts in the same clone, and each DEF and GDS equals release 1.3's
(`make READS=3 check-released-layouts`, 8 of 8). Their verdicts of releases
1.2 and 1.3 therefore stand, and their sign-off was not run again.

Release 1.3 (commit 885e827) is revision B of both speed grades, and **both are signed off**. In one
clean clone, `make release` gave **SIGNOFF PASS, 32 passed** from `make signoff` (lock, frozen,
goals, faults, crossings and record among them) and **SIGNOFF PASS, 32 passed** from
`signoff run --release` for the 1.40 GHz grade's revision B, and
`make release GRADE=fast` gave **SIGNOFF PASS, 32 passed** and **SIGNOFF PASS, 32 passed** for the 1.50 GHz
grade's. Every one of the project's own checks passes on both revision B
layouts, and so does every hand-off view's check; revision B's abstract
equals revision A's in each grade. tb/pending holds only its locked row again. The
`mre3` rows of release 1.4 were closed in release 1.5.

Revision A (release 1.2) stays released: both grades' DEF and GDS rebuilt in
the same clone equal release 1.2's, so its SIGNOFF PASS of release 1.2 stands
and its sign-off was not run again. What the release did not run is listed
under Release 1.3 below.

The RTL of revision A is frozen at commit c22cba2 and did not change; revision
B's is revision A's with [eco/rtl.patch](eco/rtl.patch). The die
(388.152 x 259.470 um), the core, the macro places and the 209 signal pin
places of release 1.0 ([views/mre.pins](views/mre.pins)) are fixed, so a chip
wired to release 1.0 takes either grade and either revision in the same
place. The design is one flat level, so there is no hierarchy to time flat.

Closed:

- `mre3` signed off (release 1.5, [runs/23](runs/23_mre3_registers_within_reads.rst)
  to [runs/26](runs/26_release_1_5.rst)): the registers test within READS
  with checks of ID, of read indices 3 and 4 and of scan clocks in a
  functional run added, and three faults that fail them; bench, gatesim,
  coverage and mutants judged on `mre3`; the own checks' extraction with the
  kit's via resistance; the parameter macros mirrored and the tree built to
  40 ps, so that both the own check and the flow's report read under 50 ps at
  every corner; the ECO's hold margin set from the extraction difference; the
  BIST fail map bench on the final netlist too.
- `mre3` built (release 1.4, [runs/19](runs/19_mre3_first_synthesis.rst) to
  [runs/22](runs/22_release_1_4.rst)): the specification's section
  Derivative mre3 and the interface's At three reads; the RTL patch (top
  `mre3`, `READS` = 3, a scan group table from the first synthesis with
  every group within 1.1% of a quarter); the case set at three reads and the
  testbench patch; its own floorplan, judged at the first placement and
  changed (parameter macros within their reads, density 0.60); its layout
  through the timing ECO stage, which repeats byte for byte; its sign-off
  configuration with the locked limits, revision B's two faults and the
  counter's crossing entry; every own check and the hand-off views naming
  `mre3`; the BIST fail map bench; `READS=3` on the make line, in CI and in
  the release.
- Revision B in both grades: ERASED and ID's revision field in the interface
  and specification; the RTL patch (a counter on the output FIFO's ungated
  clock, its copy in the register port, the read-out); a testbench patch
  written from the interface alone, which checks ERASED in every run that
  checks results, in the end-of-run window, with `mrg_ready` low over the last
  words, two STARTs after BIST and both resets, with two deliberate faults that
  fail it; the ECO on each grade's released routed layout with no base cell
  moved, resized or removed, its netlist proved equal to the patched RTL; the
  scan plan of the review (every group-0 chain 690, group 3 within one flop);
  revision B's own sign-off configurations with a frozen table, the ECO's goals
  and the counter's crossing entry
  ([runs/17_eco_revision_b.rst](runs/17_eco_revision_b.rst)).
- Revision A is rebuilt byte for byte: the release checks that its DEF and GDS
  are release 1.2's (`make check-revision-a`), and otherwise signs it off again.
- Specification, interface, reference model and generated cases; RTL of every
  unit at full size; self-checking testbench of 12 runs; coverage and
  mutants as in the table.
- The end of a run in the testbench: every read of a result register is
  judged by the time of its request against the end-of-run copy that the
  interface describes, and test=registers reads every result register back
  to back until DONE. Two deliberate faults fail it, one of which the
  release 1.1 bench missed
  ([runs/13_end_of_run.rst](runs/13_end_of_run.rst)).
- The testbench at ten pairs of core period (0.625 to 0.800 ns) and clk_cfg
  offset (`make bench-phases`), in CI and in the release. It found two more
  bench races, at 0.800 and 0.650 ns, which were mended in the bench; a
  sweep of 1,296 runs then passed.
- Two speed grades: `GRADE=fast` selects the 1.50 GHz grade, and each grade's
  settings file (flow/grade_standard.tcl, flow/grade_fast.tcl) gives its core
  period, which the one set of constraints reads (the specification, section
  Speed grades). Each grade has its own build folder and sign-off
  configuration.
- Flow from synthesis to GDS for both grades: fixed floorplan and pins, grid
  with one alternating 50 um bump array, scan swap and stitching (16 chains),
  clock tree, routing, GDS. The flow repeats exactly at its fixed four threads.
  No cell output is left driving nothing.
- The scan clocks' entry: clk_scan0 reaches its latest sink 45.0 ps (1.40 GHz)
  and 36.7 ps (1.50 GHz) inside the 380 ps that we hold every clock to, after
  the group-0 mux was moved ahead of the register port's split
  ([runs/14_scan_clock_entry.rst](runs/14_scan_clock_entry.rst)).
- The project's own checks on the final layout of each grade, each seen to
  fail on a committed bad input (`make test-own-checks`).
- Equivalence of the routed, scan-stitched netlist with the RTL, scan held
  off, proved in CI for both grades; sign-off's own equiv and rtl checks pass
  too.
- Hand-off views of either grade and integration notes
  ([doc/integration.rst](doc/integration.rst)), each view loaded once as an
  integrator would (`make check-handoff`), and the two grades' abstracts
  compared and found equal (`make check-lef-compare`). The stand-alone SDCs
  take the reference register that sign-off takes
  ([runs/15_handoff_sdc.rst](runs/15_handoff_sdc.rst)).
- CI (`.ci/run` in a clean clone with an empty HOME) carries both grades
  through detailed routing, runs revision B's bench and ECO on both grades
  with the equivalence proof against the patched RTL, and runs the bench of
  both revisions at their ten phases, and `mre3`'s bench on its RTL and its
  flow through detailed routing and the timing ECO stage with the
  equivalence proof; it passed in 24.1 minutes at commit daab491.

Open: nothing of the targets. What was not run is listed under each
release below.

Weaknesses that we list (no check fails on revision B):

- `mre3`: the bench does not check BIST_FAIL bit by bit. The own BIST fail
  map bench does, on the RTL and on the final netlist, one macro at a time,
  with bit 0 of the macro's read data stuck at 1 as the fault. The four
  surviving mutants (15, 97, 101, 104) change no port under inputs that the
  specification allows ([runs/23](runs/23_mre3_registers_within_reads.rst)).
  The own shift bench ties `clk_core` low, so a scan clock mux that passes
  `clk_core` in shift is not seen at gate level. No bad-index word arrives
  in the cycle that a START is accepted. The fixed ID and CAPTURE values tie
  the testbench copy to `mre3`.
  Setup at SS is +18.5 ps, with 3 endpoints under 20 ps, all of them lane
  reciprocal to stage 5, and bound by logic depth. Hold is +8.7 ps, with an
  ECO margin of 5 ps that was set from one layout's extraction difference
  ([runs/25](runs/25_mre3_closure_hold.rst)). The 40 ps tree added about
  35 ps of insertion delay (336.1 ps against 380), and skew in shift reaches
  45.6 ps at chain 0's lockup latch.
- The own clock checks of revisions A and B, and the tree slews that this
  README gives for them, were read without via resistance (release 1.3).
  Read again with it on the layouts rebuilt in release 1.5, revision B's
  slowest tree slew is 45.2 ps (1.40 GHz) and 46.9 ps (1.50 GHz), under the
  50 ps limit; revision A's was not read again.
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

## Release 1.5

Release 1.5 is commit daab491. In one clean clone with nothing built,
`make release READS=3` ran at four flow threads
([runs/26_release_1_5.rst](runs/26_release_1_5.rst)), with the same steps as
release 1.4. It built `mre3` from synthesis to GDS with the timing ECO stage,
and ran the sign-off command and every own check on its layout. It then ran
the floorplan check, the early sign-off, the hand-off views and their check,
the drop maps, the closure report, every own check's bad case, the BIST fail
map bench on the RTL and on the final netlist, and the bench at ten phases
with its bad case. Last came `signoff run --release`. Beside these it rebuilt
revisions A and B of both grades and compared them with release 1.3's.

| design | `make signoff` | `signoff run --release` | released layouts | signed off |
| --- | --- | --- | --- | --- |
| `mre3`, signoff/mre3.toml | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | | yes |
| revisions A and B, both grades | not run | not run | DEF and GDS equal release 1.3's, 8 of 8 | yes, as released in 1.2 and 1.3 |

| deliverable | where | from |
| --- | --- | --- |
| GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and LVS netlists, SPEF, stand-alone SDC per mode and corner, each naming the cell `mre3` | build/mre3/handoff/ | `make release READS=3` (`make READS=3 handoff`); checked by `make READS=3 check-handoff`, 78 of 78 |
| pin places | [views/mre3.pins](views/mre3.pins) | the first routed layout of release 1.4, `make READS=3 pin-places` |
| scan chain description | [views/mre3.scan_chains.txt](views/mre3.scan_chains.txt) | the placement stage; sign-off's rebuilt check holds the copy equal |
| bump feed points | [signoff/mre3.bumps.toml](signoff/mre3.bumps.toml) | the floorplan, `make READS=3 bumps` |
| integration notes | [doc/integration.rst](doc/integration.rst), section Derivative mre3 | figures from the release run |

The parameter macros now stand mirrored, 0.024 um lower (south edge at
35.880 um), so their pins lie at other heights on the same west edge. The
pin places, outline and sample macro places are those of release 1.4.

Not run for the release: a chip-level LVS with the macros filled in, timing
of the hand-off models against the flat netlist at TT and FF (compared at
SS), and the equivalence job's seeded faults on `mre3`.

## Release 1.4

Release 1.4 is commit 7fe811a. In one clean clone with nothing built,
`make release READS=3` ran at four flow threads
([runs/22_release_1_4.rst](runs/22_release_1_4.rst)). It built `mre3` from
synthesis to GDS with the timing ECO stage, ran the sign-off command and
every own check on its layout, the floorplan check, the early sign-off on
its placed layout, the hand-off views and their check, the drop maps, the
closure report, every own check's bad case, the bench at ten phases on its
RTL with its bad case, and last `signoff run --release`. Beside these it
rebuilt revisions A and B of both grades, two grades side by side, and
compared their DEF and GDS with release 1.3's.

| design | `make signoff` | `signoff run --release` | released layouts | signed off |
| --- | --- | --- | --- | --- |
| `mre3`, signoff/mre3.toml | SIGNOFF OPEN, 27 passed; open: bench, coverage, mutants, gatesim | SIGNOFF FAIL, 27 passed; failed: the same four (coverage and mutants as ERROR, not measured) | | no |
| revisions A and B, both grades | not run | not run | DEF and GDS equal release 1.3's, 8 of 8 | yes, as released in 1.2 and 1.3 |

An earlier release run of commit 2fc8add stopped in the test of the own
clock slew check: the block's bad input, a leaf buffer made the kit's
weakest, also failed the skew in `mre3`'s tree. Commit 7fe811a gives
`mre3` a bad input of its own, and the release ran again from an empty
build folder.

| deliverable | where | from |
| --- | --- | --- |
| GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and LVS netlists, SPEF, stand-alone SDC per mode and corner, each naming the cell `mre3` | build/mre3/handoff/ | `make release READS=3` (`make READS=3 handoff`); checked by `make READS=3 check-handoff`, 78 of 78 |
| pin places | [views/mre3.pins](views/mre3.pins) | the first routed layout, `make READS=3 pin-places` |
| scan chain description | [views/mre3.scan_chains.txt](views/mre3.scan_chains.txt) | the placement stage; sign-off's rebuilt check holds the copy equal |
| bump feed points | [signoff/mre3.bumps.toml](signoff/mre3.bumps.toml) | the floorplan, `make READS=3 bumps` |
| integration notes | [doc/integration.rst](doc/integration.rst), section Derivative mre3 | figures from the release run |

Not run for the release: a chip-level LVS with the macros filled in,
timing of the hand-off models against the flat netlist at TT and FF
(compared at SS), and the equivalence job's seeded faults on `mre3`. The hand-off views of an unsigned design are built
and checked, and are marked here as not signed off.

## Release 1.3

Release 1.3 is commit 885e827. In one clean clone with nothing built,
`make release` and `make release GRADE=fast` ran side by side at four threads
each for the flow ([runs/18_release_1_3.rst](runs/18_release_1_3.rst)). Each
built revision A of its grade from synthesis to GDS, checked that its DEF and
GDS are release 1.2's (`make check-revision-a`, the GDS with its write dates
read as zero), ran the ECO of revision B, the sign-off command and every own
check on revision B's layout, the hand-off views of both revisions and their
check, the comparison of revision B's abstract with revision A's, every own
check's bad case, and `signoff run --release` on revision B. The 1.40 GHz run
also ran the bench at its ten phases on both revisions with their bad cases,
and the 1.50 GHz run compared its revision B abstract with the 1.40 GHz
grade's.

| grade | revision A | revision B `make signoff` | revision B `signoff run --release` | released |
| --- | --- | --- | --- | --- | --- |
| 1.40 GHz | DEF and GDS equal release 1.2's; 1.2 verdict stands | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | yes |
| 1.50 GHz | DEF and GDS equal release 1.2's; 1.2 verdict stands | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | yes |

The 1.40 GHz run ended with exit 0 after 2:03:43 (h:mm:ss) and the 1.50 GHz run with exit 0 after 2:04:27, side by side on a shared machine.

| deliverable | where | from |
| --- | --- | --- |
| GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and LVS netlists, SPEF (maximum and minimum RC), stand-alone SDC per mode and corner, of revision B | build/mre_revb/handoff/ (1.40 GHz), build/mre_fast_revb/handoff/ (1.50 GHz) | `make release [GRADE=fast]`; checked as `make check-handoff` checks revision A's |
| revision B's scan chain descriptions | [views/mre_revb.scan_chains.txt](views/mre_revb.scan_chains.txt), [views/mre_fast_revb.scan_chains.txt](views/mre_fast_revb.scan_chains.txt) | the ECO; sign-off's rebuilt check holds each copy equal |
| revision A's views | build/mre/handoff/, build/mre_fast/handoff/ | `make handoff [GRADE=fast]`, as in release 1.2 |
| pin places of both grades | [views/mre.pins](views/mre.pins) | release 1.0's layout, `make pin-places` |
| integration notes | [doc/integration.rst](doc/integration.rst), section Revisions | |

Not run for the release: revision A's sign-off (its layouts are release
1.2's, so its 1.2 verdict stands), a chip-level LVS with the macros filled
in, timing of the hand-off models against the flat netlist at TT and FF
(compared at SS), the closure report of revision B, and the equivalence
job's seeded faults (run once, recorded in [tools/README.rst](tools/README.rst)).

## Release 1.2

Release 1.2 is commit f33871a. In one clean clone with nothing built,
`make release` and `make release GRADE=fast` ran side by side. Each ran the
grade's `make signoff` (the flow, the sign-off command and the own checks),
the floorplan check, the early sign-off, the hand-off views and their check,
the drop maps, the closure report, every own check's bad case, and
`signoff run --release`. The 1.40 GHz run also ran the bench at its ten
phases with its bad case, and the 1.50 GHz run compared its abstract with
the 1.40 GHz grade's ([runs/16_release_1_2.rst](runs/16_release_1_2.rst)).

| grade | `make signoff` | `signoff run --release` | released |
| --- | --- | --- | --- |
| 1.40 GHz, signoff/mre.toml | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | yes |
| 1.50 GHz, signoff/mre_fast.toml | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | yes |

Both runs ended with exit 0 after 1 h 40 min on a shared machine.

| deliverable | where | from |
| --- | --- | --- |
| GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and LVS netlists, SPEF (maximum and minimum RC), stand-alone SDC per mode and corner | build/mre/handoff/ (1.40 GHz), build/mre_fast/handoff/ (1.50 GHz, Liberty at 666 ps) | `make handoff [GRADE=fast]`; checked by `make check-handoff [GRADE=fast]` |
| pin places of both grades | [views/mre.pins](views/mre.pins) | release 1.0's layout, `make pin-places` |
| static drop maps and worst drop per rail, func and shift | build/mre*/handoff/ir/ | sign-off's drop analysis (func) and the own shift drop check, `make handoff-reports` |
| shift simulation through every chain, memory BIST on the final netlist | [runs/16_release_1_2.rst](runs/16_release_1_2.rst) | `make check-shift-sim`, `make check-bist-netlist` |
| scan chain descriptions | [views/mre.scan_chains.txt](views/mre.scan_chains.txt), [views/mre_fast.scan_chains.txt](views/mre_fast.scan_chains.txt) | the placement stage; sign-off's rebuilt check holds each copy equal |
| constraints of both modes and grades | [constraints/](constraints/) | committed; stand-alone copies in each hand-off folder |
| integration notes | [doc/integration.rst](doc/integration.rst) | figures from the release run |

Not run for the release: a chip-level LVS of the LVS netlist against a GDS
with the macros filled in, timing of the hand-off models against the flat
netlist at TT and FF (compared at SS), and the equivalence job's seeded
faults (run once, recorded in [tools/README.rst](tools/README.rst)).

Release 1.1 (commit 0249ada, [runs/12_release_1_1.rst](runs/12_release_1_1.rst))
signed off the 1.40 GHz grade only. Release 1.0 (commit 42ae73b,
[runs/08_release.rst](runs/08_release.rst)) was the 1.40 GHz grade with pins
from the pin placer, whose places every later release keeps.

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
  routed netlist with its RTL.

CI passed in 24.1 minutes at commit daab491, the commit of release 1.5, while
the release ran beside it, and in 19.4 minutes at 2771da9, whose changes
after daab491 are documents and run records.

`make signoff` builds revision A to GDS, then revision B by its ECO, and runs
the full sign-off and the project's own checks on revision B. `make release`
adds the check that revision A is release 1.2's, the hand-off views and their
check, the abstract comparisons and the release bars. Each takes `GRADE=fast`
for the 1.50 GHz grade, whose release also compares its revision B abstract
with the 1.40 GHz grade's, and waits up to 20 minutes for those views.
Revision A's own targets stay: `make signoff-revision-a` and
`make release-revision-a` sign off and release it as release 1.2 did.

## Tools

- `signoff`, the installed sign-off command, which judges the design in both
  modes; only its SIGNOFF PASS signs the design off.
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
| designs/ | the design descriptions for sign-off of the 1.50 GHz grade and of revision B, generated from design.json |
| eco/ | revision B's RTL and testbench changes, as patches that make applies to copies |
| flow/ | the grade settings, floorplan, grid, placement, clock tree, routing, ECO, report and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration of each grade and revision, the locked limits and the pending list |
| views/ | the pin places, the scan chain description of each grade and revision, and revision A's released layout digests |
| mre3/, mre3.mk | the three-read derivative: its RTL, testbench and flow patches, settings, BIST fail map bench and make rules |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the tools |
