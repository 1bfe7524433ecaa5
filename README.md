# mre: multi-read defect repair engine

`mre` is the multi-read defect repair engine of a hard-disk read channel. When a sector
fails to decode, the channel captures up to five rereads of its 6-bit ADC samples. The
engine measures each reread against the sample-wise median of all of them, masks thermal
asperities and dropouts, removes each read's baseline, applies its gain, and merges the
reads into 7-bit samples with erasure flags for the detector. It is built in ASAP7 with
20 SRAM macros and staggered scan shift, at 1.40 GHz and 1.50 GHz. Revision B adds the
ERASED register to revision A by an ECO, and `mre_low_power` is revision B at 1.40 GHz laid
out again with register clock gates, with the cells' power 16% lower. `mre3` is the design
at three reads in its own outline, on a base with spare cells, and its revision C
(`mre3_revc`) adds the CLEAR command by a metal-only ECO on that base.

<img src="doc/layout_mre3.png" width="360" alt="routed layout of mre3's base with spare cells, from the sign-off run of runs/35">

doc/ holds the [specification](doc/specification.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst),
[release history](doc/releases.rst) and [known weaknesses](doc/weaknesses.rst), and
[runs/](runs/README.rst) holds the table of runs and a record of each deciding run.

## Targets

Every figure comes from the sign-off runs of [runs/35](runs/35_core_reset_end.rst), which laid
every level out again from the RTL with the core reset mend: `make signoff SIGNOFF_RECORD=--record`
of revision B at 1.40 GHz at commit 063d55a and at 1.50 GHz at fa1fb35, `make LEVEL=mre_low_power
signoff` at feb1600, and `make READS=3 signoff` (the base and revision C) at 073a149. The layout
inputs have not changed since 9d573b3 (revisions A and B, the low-power layout), 7e82599 (`mre3`'s
base) and 97333c9 (revision C), and [views/layouts.digests](views/layouts.digests) holds the
digests of the signed-off layouts. "sign-off" is the sign-off command's run and "own" the project's
own check of that layout. (est.) marks the figures, every insertion delay among them, that rest on
the SRAM macros' typical-only view (the specification, section Macro timing model).

| target | limit | mre, 1.40 GHz (714 ps), rev. B | mre, 1.50 GHz (666 ps), rev. B | mre3 base, 1.40 GHz | mre3_revc, 1.40 GHz | mre_low_power, 1.40 GHz | from |
| --- | --- | --- | --- | --- | --- | --- | --- |
| setup at SS, 5% OCV, 21 ps | >= 0 | +19.1 ps func, +784.4 ps shift | +11.9 ps func, +799.3 ps shift | +37.3 ps func, +643.9 ps shift | +37.3 ps func, +644.0 ps shift | +23.5 ps func, +784.8 ps shift | sign-off |
| hold at SS and FF, 8 ps | >= 0 | +7.1 ps (func and shift, FF) | +8.8 ps (func and shift, FF) | +7.1 ps (func and shift, FF) | +7.1 ps (func and shift, FF) | +6.7 ps (func and shift, FF) | sign-off |
| port budgets (250 ps sample, 285 ps merged, 2.5 ns register port, 4 ns scan) | met | met | met | met | met | met | sign-off |
| insertion delay, every clock and corner | <= 380 ps | 331.5 (SS func), 342.7 (SS shift), 208.2 ps (FF func) | 314.0, 332.7, 196.0 ps | 326.2, 334.4, 200.6 ps | 326.2, 334.4, 200.6 ps | 322.0, 336.9, 192.8 ps | own |
| clock skew, every corner | <= 60 ps | 23.7 (SS func), 27.8 ps (SS shift) | 34.3, 34.5 ps | 34.1, 47.4 ps | 34.1, 47.3 ps | 42.8, 41.3 ps | own |
| clock-pin slew at TT | <= 60 ps | 26.7 ps | 27.3 ps | 22.1 ps | 22.1 ps | 23.8 ps | sign-off |
| clock-tree slew, every tree pin and corner | <= 50 ps | 42.8 ps | 43.3 ps | 40.0 ps | 40.0 ps, the base's | 38.8 ps | own |
| SLVT share of cells | <= 25% | 8.58% | 6.27% | 8.34% | 8.34% | 5.87% | own |
| hold buffers, both modes | < 7% of cell area | 2.45% | 2.34% | 2.96% | 2.96% | 2.34% | own |
| scan chains | 16, groups within 5%, chains of a group within one flop | 16; -0.1, +3.0, -2.8, -0.1%; 690 x 4 in group 0 | the same as at 1.40 GHz | 16; +1.0, -1.1, +1.1, -1.0%; within one flop | the base's | the same as revision B | own |
| static drop, func workload | <= 2.4% | 1.71% (est.) | 1.80% (est.) | 1.78% (est.) | 1.78% (est.) | 1.53% (est.) | sign-off |
| static drop, shift | <= 2.4% | 0.23% | 0.24% | 0.31% VDD, 0.25% VSS | 0.31% VDD, 0.25% VSS | 0.24% | own |
| merge latency | <= 18 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | own |
| sector time | <= 12,799 cycles | 12,346 (8.81 us) | 12,346 (8.22 us) | 12,346 (8.81 us) | 12,346 (8.81 us) | 12,346 (8.81 us) | sign-off (bench) |
| die area | 100,700 to 100,720 um2 (mre), 61,940 to 61,955 um2 (mre3) | 100,714 um2 (388.152 x 259.470 um) | the same outline | 61,947 um2 (304.290 x 203.580 um) | the base's outline | revision B's outline | sign-off (goal) |
| routing layers | signals M1-M7, supply M8-M9 | no signal on M8, M9 | no signal on M8, M9 | no signal on M8, M9 | no signal on M8, M9 | no signal on M8, M9 | sign-off |
| DRC, LVS, router | clean | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | sign-off |
| cell outputs that drive nothing | none, apart from spares and cells an ECO replaced, counted | 0 | 0 | 0 (416 spare outputs counted apart) | 0 (388 spare outputs, 1 replaced inverter apart) | 0 | own |
| spare cells | about 1%, two clusters or more within 30 um of the register port's status flops and read mux | none | none | 480 in 32 clusters, 1.1%; nearest 20.4 and 23.7 um | 28 of the 384 spare gates used, in 5 clusters | none | own (floorplan check) |
| testbench, 12 runs | pass | 12 of 12, RTL and netlist | 12 of 12, RTL and netlist | 12 of 12, RTL and both netlists | 12 of 12, RTL and both netlists | 12 of 12, RTL and both netlists | sign-off |
| testbench at ten pairs of period and clk_cfg offset | pass | 120 of 120 on each revision's RTL, all eight eighths reached | the same run | not run on the mended RTL | not run on the mended RTL | not run on the mended RTL | own (`make bench-phases`, CI at 073a149) |
| core reset at a command's end, 168 trials | pass | 168 of 168 | 168 of 168 | 168 of 168 | 168 of 168 | 168 of 168 | own (`make reset-end`) |
| coverage | 90% lines and branches | 99.2% lines, 98.9% branches | 99.2%, 98.9% | 99.2%, 98.9% | 99.2%, 98.9% | 99.2%, 98.7% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 16 of 20 | sign-off |
| cells | about 80,000 (mre3: ceiling 104,000) | 58,559 synthesized, 64,695 placed | 59,061 synthesized, 64,417 placed | 38,635 synthesized, 44,427 placed (480 spares) | 38,616 synthesized (revision C RTL), 44,427 placed | 58,496 synthesized, 64,774 placed | sign-off |
| power at the workload | mre_low_power: cells <= 33.0 mW | 165.0 mW, 127.6 mW macros (est.) | 176.1 mW, 136.7 mW macros (est.) | 102.9 mW, 76.5 mW macros (est.) | 102.9 mW, 76.5 mW macros (est.) | 159.2 mW, 127.6 mW macros (est.), cells 31.6 mW | sign-off |
| ECO: cells moved, removed | 0 | 0 moved, 0 removed, 0 resized | 0, 0, 0 | - | 0, 0, 0 | - | sign-off (frozen, goal) |
| ECO: cells added | <= 500, and 0 in mre3_revc | 250 (39 registers, 9 hold cells) | 246 (39 registers, 6 hold cells) | - | 0 (28 spare gates rewired) | - | sign-off (goal), ECO report |
| ECO: nets routed again | mre3_revc: the ECO's list, on M1 to M4 | 349 (sign-off); 320, 201 new (ECO) | 351 (sign-off); 322, 201 new (ECO) | - | 54 (sign-off); 54 listed, 28 new, 419.9 um on M2 to M4 | - | sign-off (frozen), ECO report |
| ECO: setup and hold, before and after |  | setup +16.5 to +16.5 ps, hold +5.3 to +5.3 ps | setup +9.5 to +9.5 ps, shift hold +9.4 to +9.3 ps | - | setup +33.1 to +33.1 ps, hold +9.8 to +9.8 ps | - | flow's report of both layouts |

The ECO rows give revision B's ECO on revision A's layout of its grade and revision C's on the
base; their setup and hold are the flow's report of the layout before and after. The integration
notes hold revision A's figures of release 1.2, power by component and the hand-off models'
accuracy.

## Status

| design | layout | commit of the sign-off run | verdict | record |
| --- | --- | --- | --- | --- |
| `mre` revision B, 1.40 GHz | revision A from the mended RTL, then revision B's ECO | 063d55a | SIGNOFF PASS in `make signoff` (31 passed, recorded) | [runs/35](runs/35_core_reset_end.rst) |
| `mre` revision B, 1.50 GHz | the same at 666 ps | fa1fb35 | SIGNOFF PASS in `make GRADE=fast signoff` (31 passed, recorded) | [runs/35](runs/35_core_reset_end.rst) |
| `mre3`, base with spares | laid out again from the mended RTL | 073a149 | SIGNOFF PASS in `make READS=3 signoff` (30 passed, recorded) | [runs/35](runs/35_core_reset_end.rst) |
| `mre3_revc`, revision C | its metal-only ECO on that base | 073a149 | SIGNOFF PASS in `make READS=3 signoff` (31 passed, recorded) | [runs/35](runs/35_core_reset_end.rst) |
| `mre_low_power`, revision B at 1.40 GHz | laid out again from the mended RTL | feb1600 | SIGNOFF PASS in `make LEVEL=mre_low_power signoff` (30 passed, recorded) | [runs/35](runs/35_core_reset_end.rst) |
| `mre` revision A, both grades | release 1.2 | f33871a | SIGNOFF PASS, 31 passed, each grade, as released; the mended revision A is only revision B's base and was not signed off on its own | [runs/16](runs/16_release_1_2.rst) |

Closed: a core reset just after the end of a run or a BIST no longer reports ABORTED. The core
keeps its done level through the reset and the register port waits one `clk_cfg` edge for it, so a
run whose last merged word is taken at edge 2 of the reset, or a BIST that ends at edge 3, ends
with DONE and its copies (the interface description, section STATUS). The own bench
`make reset-end` puts the reset at every edge around the end, at eight `clk_cfg` phases, on every
level's RTL, and fails without the mend (`make test-reset-end`). The delivered shift SDCs hold SE
of every clock gate at 0, so that OpenSTA times the registers behind the gates, and the hand-off
check reads the netlist and SDC as delivered ([runs/34](runs/34_handoff_gated_registers.rst)).
Every level was laid out again and signed off. The BIST's length is given with the up to three
cycles that a sample word taken at or just before its acceptance adds (the specification, section
Speed grades, and the integration notes, section Memory BIST). The pins of `mre` and `mre3` are
fixed ([views/](views/)), and the design is one flat level.

Open: nothing of the targets. No release was run on these layouts, so the release steps that
CI does not run (the early sign-off, the closure report, the drop maps, the bench at several
phases on `mre3` and the low-power layout, the release bars) were not run on them. Every weakness,
with its run, is in [doc/weaknesses.rst](doc/weaknesses.rst):

- `mre` revision B: setup +11.9 ps at 1.50 GHz, group muxes at the top of the strip, sign-off's
  equivalence partly random.
- `mre_low_power`: an enable broader than its loads passes every check, a sizing stage that
  recovers 0.29 mW, a marginal bad case of the clock slew check.
- `mre3`: hold +7.1 ps on a 5 ps ECO margin, a spare flop as the earliest sink, cells over the
  macro row lowered by a rule of its own tree, and in revision C an ECO that finds or builds its
  decodes on this base and uses 28 spare gates.
- Testbench: surviving mutants, late result copies unseen, the BIST's length checked only in a
  window, gaps in the ERASED and BIST_FAIL checks, bench-side checks of revision C still never
  seen to fail, and the end-of-command bench sets its `clk_cfg` phases by stretching one low half
  cycle.
- Flow and hand-off: no glitch check in equivalence, seeded faults far from the ports undecided,
  typical-only SRAM views, equal SPEF corners, models up to 2.7 ps optimistic on hold (the
  layout tool's timer) and pessimistic on setup, OpenSTA warnings expected on the clock gates' SE
  case in the shift views, no chip-level LVS.

## Building

Each stage is a make target (`synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `report`),
with `GRADE=fast` for 1.50 GHz, `READS=3` for `mre3` or `LEVEL=mre_low_power`. `make signoff`
builds revision A, makes revision B by its ECO and signs it off with the own checks, and
`make release` adds the release steps and bars; with `READS=3` they cover `mre3`'s base and
revision C, and with `LEVEL=mre_low_power` the low-power layout. `own-checks` and
`test-own-checks` run the own checks and their bad inputs, `reset-end` and `test-reset-end`
the end-of-command reset bench and its bad case on a level's RTL, and `handoff` and
`check-handoff` (`revc-handoff` for revision C) build and check the hand-off views.

## Test command

`.ci/run` installs what is missing and runs `make ci`: the model's self-test, each bench
through `signoff run ... --only lock,design,bench` (with coverage and mutants for `mre`),
the end-of-command reset bench with its bad case on each level's RTL, `make bench-phases`,
and per grade the flow through detailed routing with the floorplan check,
`signoff run --early`, the routed-flow gate, revision B's ECO and each netlist's equivalence.
`make READS=3 ci` and `make LEVEL=mre_low_power ci` (with the gating checks) do the same for
`mre3`, revision C and the low-power layout, side by side. CI passed in 32 min 56 s at 073a149,
the last commit that changes code, in 30 min 34 s at f3c55ce, after the recorded figures,
the layout picture and the documents, and in 33 min 16 s at a3ed139, after the BIST length's
correction; later commits change documents alone.

## Tools

- `signoff`, the installed sign-off command, is a tool that the project needs. Only its
  SIGNOFF PASS, in both modes, signs a design off.
- The synthesis, place and route, simulation and equivalence tools, with their versions
  and steps, are in [tools/README.rst](tools/README.rst). OpenROAD, Verilator, Yosys and
  KLayout serve for pictures, the GDS merge and the sign-off command's checks, and
  Python 3 for the model.
