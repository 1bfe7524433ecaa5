# mre: multi-read defect repair engine

`mre` is the multi-read defect repair engine of a hard-disk read channel. When
a sector fails to decode, the channel captures up to five rereads of its 6-bit
ADC samples. The engine measures each reread against the sample-wise median of
all of them, masks thermal asperities and dropouts, removes each read's
baseline, applies its gain, and merges the reads into one stream of 7-bit
samples with erasure flags for the detector. It is built in ASAP7 in two
speed grades, a 1.40 GHz and a 1.50 GHz core clock, with 20 SRAM macros at
`READS` = 5 and staggered scan shift in four groups.

![routed layout of the 1.40 GHz grade](doc/layout.png)

The routed layout of the 1.50 GHz grade is [doc/layout_fast.png](doc/layout_fast.png): the
same outline, macros and pins, with its own placement.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the notes for the
chip team are in [doc/integration.rst](doc/integration.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets

Every figure below comes from `make release` and `make release GRADE=fast`
in one clean clone of commit 0249ada (release 1.1,
[runs/12_release_1_1.rst](runs/12_release_1_1.rst)), the first for the
1.40 GHz grade and the second for the 1.50 GHz grade. "sign-off" is the
sign-off command's run of that grade in it; "own" is the project's own check
of the same layout (`make own-checks`). Figures marked (est.) rest on the SRAM
macros' typical-only timing and power view, which the constraints derate by
10% instead of 5% (the specification, section Macro timing model).

| target | limit | 1.40 GHz (714 ps) | 1.50 GHz (666 ps) | from |
| --- | --- | --- | --- | --- |
| setup at SS, 5% OCV, 21 ps | >= 0 | +37.9 ps (func), +837.6 ps (shift) | +24.7 ps (func), +840.4 ps (shift) | sign-off |
| hold at SS and FF, 8 ps | >= 0 | +3.4 ps (func and shift, FF) | +8.2 ps (func and shift, FF) | sign-off |
| port budgets (250 ps sample, 285 ps merged, 2.5 ns register port, 4 ns scan) | met | met | met | sign-off |
| core insertion delay, every corner | <= 380 ps | 321.2 ps (SS func), 371.9 ps (SS shift, clk_scan0), 196.1 ps (FF func); est., the latest sink is a macro clock pin | 325.3 ps (SS func), 379.6 ps (SS shift, clk_scan0), 198.4 ps (FF func); est., the latest sink is a macro clock pin | own |
| clock skew, every corner | <= 60 ps | 32.0 ps (SS func) | 29.1 ps (SS func), 36.1 ps (SS shift) | own |
| clock-pin slew at TT | <= 60 ps | 24.8 ps | 23.8 ps | sign-off |
| clock-tree slew at every tree pin, every corner | <= 50 ps | 39.8 ps | 43.0 ps | own |
| SLVT share of cells | <= 25% | 9.0% | 9.3% | own |
| hold buffers, both modes | < 7% of cell area | 2.31% | 2.42% | own |
| scan chains | 16, groups within 5% | 16; -0.3, +3.4, -2.5, -0.6% | 16; -0.3, +3.4, -2.5, -0.6% | own |
| static drop, func workload | <= 2.4% | 1.54% (est.) | 1.70% (est.) | sign-off |
| static drop, shift | <= 2.4% | 0.27% | 0.22% | own |
| merge latency | <= 18 cycles | 16 cycles | 16 cycles | own |
| sector time | <= 12,799 cycles | 12,346 cycles (8.81 us) | 12,346 cycles (8.22 us) | sign-off (bench) |
| die area | 100,700 to 100,720 um2 | 100,714 um2 (388.152 x 259.470 um) | 100,714 um2, the same outline | sign-off (goal) |
| routing layers | signals M1-M7, supply M8-M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 | sign-off |
| DRC, LVS, router | clean | 0 violations | 0 violations | sign-off |
| cell outputs that drive nothing | none | 0 | 0 | own |
| testbench, 12 runs | pass | 12 of 12 | 11 of 12 (test=registers, tb/pending) | sign-off |
| coverage | 90% lines and branches | 99.2% lines, 98.9% branches | not judged (stopped by test=registers) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | not judged (stopped by test=registers) | sign-off |
| cells | about 80,000 | 58,371 synthesized, 64,085 placed | 58,240 synthesized, 64,354 placed | sign-off |
| power at the workload | | 164.4 mW, of which 127.6 mW macros (est.) | 176.9 mW, of which 136.7 mW macros (est.) | sign-off |

## Status

Release 1.1 (commit 0249ada) has two speed grades of the same RTL, outline
and pins. The **1.40 GHz grade is signed off**: `make release` in a clean
clone gives **SIGNOFF PASS** from `make signoff` (30 checks passed, lock, goals and record among them) and **SIGNOFF PASS** from `signoff run --release` on the same build, and every one of the project's own checks passes.
The **1.50 GHz grade is not signed off**: `make release GRADE=fast` gives
**SIGNOFF OPEN** from `make signoff` (26 passed; open: bench, coverage, mutants, gatesim, each listed in tb/pending) and **SIGNOFF FAIL** from `signoff run --release`, whose bars allow nothing open. Every timing, layout, drop and deck check of it passes, and
its own checks pass, but in release 1.1 one of its hand-off views failed its
check (see Open). What stays open in sign-off is one run of the locked testbench,
test=registers, which fails at 666 ps on a read of CAPTURE that the testbench
makes after the run has ended, and the gate-level runs, coverage and mutants
that this run stops ([runs/10_fast_grade.rst](runs/10_fast_grade.rst),
tb/pending).

The RTL is frozen at commit c22cba2 and was not changed for release 1.1. The
die (388.152 x 259.470 um), the core, the macro places and now the 209 signal
pin places are fixed. The pins come from release 1.0's layout
([views/mre.pins](views/mre.pins), written by `make pin-places`), so a chip
wired to release 1.0 takes either grade of 1.1 in the same place. The design
is one flat level, so there is no hierarchy to time flat.

Closed:

- Specification, interface, reference model and generated cases; RTL of every
  unit at full size; self-checking testbench of 12 runs; coverage and
  mutants as in the table.
- Two speed grades: `GRADE=fast` selects the 1.50 GHz grade, and each grade's
  settings file (flow/grade_standard.tcl, flow/grade_fast.tcl) gives its core
  period, which the one set of constraints reads (the specification, section
  Speed grades). Each grade has its own build folder and sign-off
  configuration.
- Flow from synthesis to GDS for both grades: fixed floorplan and pins, grid
  with one alternating 50 um bump array, scan swap and stitching (16 chains),
  clock tree, routing, GDS. The flow repeats exactly at its fixed four threads.
  No cell output is left driving nothing.
- The closure plan of the 1.50 GHz grade by path class
  ([runs/09_fast_plan.rst](runs/09_fast_plan.rst)); its first attempt met every
  timing target without other changes ([runs/10_fast_grade.rst](runs/10_fast_grade.rst)),
  and its closure report ([runs/11_fast_closure.rst](runs/11_fast_closure.rst)).
- The project's own checks on the final layout of each grade, each seen to
  fail on a committed bad input (`make test-own-checks`).
- Equivalence of the routed, scan-stitched netlist with the RTL, scan held
  off, proved in CI for both grades; sign-off's own equiv and rtl checks pass
  too.
- Hand-off views of either grade and integration notes
  ([doc/integration.rst](doc/integration.rst)), each view loaded once as an
  integrator would (`make check-handoff`), and the two grades' abstracts
  compared and found equal.
- CI (`.ci/run` in a clean clone with an empty HOME) carries both grades
  through detailed routing; it passed in 14 minutes at commit 0249ada, beside the release run.

Open (these are weaknesses we list; only the first is a failing check):

- The 1.50 GHz grade's testbench run test=registers fails, as above. The
  testbench is locked for this release, so it is listed in tb/pending and
  the 1.50 GHz grade is not signed off.
- In release 1.1 the 1.50 GHz grade's hand-off check failed on one view:
  the port delays of the stand-alone shift SDC at SS lay 5.4 to 7.6 ps from
  the committed constraints (bar 5 ps), and `make release GRADE=fast`
  stopped there ([runs/12_release_1_1.rst](runs/12_release_1_1.rst)). The
  check's timer had lost the registers behind the clock gates in shift. Views
  rebuilt from the release layouts now pass in both grades, within 1.7 ps
  ([runs/15_handoff_sdc.rst](runs/15_handoff_sdc.rst)), but no release run
  has been repeated.
- In the 1.50 GHz grade the insertion delay of clk_scan0 in shift at SS is
  379.6 ps, 0.4 ps inside the 380 ps that we hold every group clock to
  (371.9 ps in the 1.40 GHz grade).
- Hold at FF in the 1.40 GHz grade is +3.4 ps at sign-off, less than the
  grade had in release 1.0 (+6.6 ps).
- Seven mutants survive that no port test can show in a zero-delay
  simulation ([runs/04_mutants.rst](runs/04_mutants.rst)).
- The equivalence job leaves glitches on clocks and resets unchecked
  (control_rule off, needed for six clocks), and two seeded faults far from
  the ports ended undecided rather than failing with a trace.
- The placed cell count, 64,085 with taps and fill (58,371 synthesized), is
  below the planned 80,000 at the top of the sizing range. No logic was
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

## Release 1.1

Release 1.1 is commit 0249ada. In one clean clone, `make release` and then
`make release GRADE=fast` each ran the grade's `make signoff` (the flow, the
sign-off command and the own checks), the floorplan check, the early
sign-off, the hand-off views and their check, the drop maps, the closure
report, every own check's bad case, and `signoff run --release`
([runs/12_release_1_1.rst](runs/12_release_1_1.rst)). The 1.40 GHz run ended
with exit 0. The 1.50 GHz run stopped at its hand-off check (see Open), and
its remaining steps, `signoff run --release` among them, ran by hand on the
same build.

| grade | `make signoff` | `signoff run --release` | released |
| --- | --- | --- | --- |
| 1.40 GHz, signoff/mre.toml | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | yes |
| 1.50 GHz, signoff/mre_fast.toml | SIGNOFF OPEN, 26 passed; open: bench, coverage, mutants, gatesim | SIGNOFF FAIL, 26 passed; failed: bench, coverage, mutants, gatesim (the release bars allow nothing open) | no, not signed off |

| deliverable | where | from |
| --- | --- | --- |
| GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and LVS netlists, SPEF (maximum and minimum RC), stand-alone SDC per mode and corner | build/mre/handoff/ (1.40 GHz), build/mre_fast/handoff/ (1.50 GHz, Liberty at 666 ps) | `make handoff [GRADE=fast]`; checked by `make check-handoff [GRADE=fast]` |
| pin places of both grades | [views/mre.pins](views/mre.pins) | release 1.0's layout, `make pin-places` |
| static drop maps and worst drop per rail, func and shift | build/mre*/handoff/ir/ | sign-off's drop analysis (func) and the own shift drop check, `make handoff-reports` |
| shift simulation through every chain, memory BIST on the final netlist | runs/12_release_1_1.rst | `make check-shift-sim`, `make check-bist-netlist` |
| scan chain descriptions | [views/mre.scan_chains.txt](views/mre.scan_chains.txt), [views/mre_fast.scan_chains.txt](views/mre_fast.scan_chains.txt) | the placement stage; sign-off's rebuilt check holds each copy equal |
| constraints of both modes and grades | [constraints/](constraints/) | committed; stand-alone copies in each hand-off folder |
| integration notes | [doc/integration.rst](doc/integration.rst) | figures from the release run |

Not run for the release: a chip-level LVS of the LVS netlist against a GDS
with the macros filled in, timing of the hand-off models against the flat
netlist at TT and FF (compared at SS), and the equivalence job's seeded
faults (run once, recorded in [tools/README.rst](tools/README.rst)).

Release 1.0 (commit 42ae73b, [runs/08_release.rst](runs/08_release.rst)) was
the 1.40 GHz grade with pins from the pin placer. Its pins are those of 1.1.

## Test command

`.ci/run` installs what is missing and runs `make ci`, which is the project's
test command:

- `python3 model/test_model.py`, the reference model's self-test;
- `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`,
  and the 1.50 GHz grade's bench at its own period
  (`signoff run signoff/mre_fast.toml --only lock,design,bench`, open on the
  run listed in tb/pending);
- every testbench run on the RTL at each pair of `clk_core` period and
  `clk_cfg` start offset in tests/cases/bench_phases.txt, four at a time,
  which must also place the registers run's last merged word in every
  eighth of the `clk_cfg` cycle (`make bench-phases`), and its failing bad
  case, in which the core raises done 20 merged words early
  (`make test-bench-phases`);
- for each grade, the flow at full size through detailed routing, the
  floorplan check and its failing bad case, `signoff run --early` on the
  placed DEF, the routed-flow gate and its failing bad case, and the
  equivalence of the last netlist with the RTL.

`make signoff` runs the whole flow, the full sign-off and the project's own
checks. `make release` adds the hand-off views and their check, the drop
maps, the closure report and the release bars. Each takes `GRADE=fast` for
the 1.50 GHz grade, whose hand-off check also compares its abstract with the
1.40 GHz grade's, so that grade's views must be built first.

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
| designs/ | the 1.50 GHz grade's design description for sign-off, generated from design.json |
| flow/ | the grade settings, floorplan, grid, placement, clock tree, routing, report and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration of each grade, the locked limits and the pending list |
| views/ | the pin places and the scan chain description of each grade |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the tools |
