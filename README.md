# mre: multi-read defect repair engine

`mre` is the multi-read defect repair engine of a hard-disk read channel. When a sector
fails to decode, the channel captures up to five rereads of its 6-bit ADC samples. The
engine measures each reread against the sample-wise median of all of them, masks thermal
asperities and dropouts, removes each read's baseline, applies its gain, and merges the
reads into 7-bit samples with erasure flags for the detector. It is built in ASAP7 with
20 SRAM macros and staggered scan shift, at 1.40 GHz and 1.50 GHz. Revision B adds the
ERASED register to revision A by an ECO, and `mre_low_power` is revision B at 1.40 GHz laid
out again with register clock gates, with the cells' power 14% lower. `mre3` is the design
at three reads in its own outline, on a base with spare cells, and its revision C
(`mre3_revc`) adds the CLEAR command by a metal-only ECO on that base.

<img src="doc/layout_mre3.png" width="360" alt="routed layout of mre3's base with spare cells, release 1.6">

doc/ holds the [specification](doc/specification.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst),
[release history](doc/releases.rst) and [known weaknesses](doc/weaknesses.rst), and
[runs/](runs/README.rst) holds the table of runs and a record of each deciding run.

## Targets

Each figure comes from the run keyed in its column's heading or after the figure.
"sign-off" is the sign-off command's run and "own" the project's own check of that layout.
(est.) marks the figures, every insertion delay among them, that rest on the SRAM macros'
typical-only view (the specification, section Macro timing model).

| target | limit | mre, 1.40 GHz (714 ps), rev. B [B] | mre, 1.50 GHz (666 ps), rev. B [B] | mre3 base, 1.40 GHz [R] | mre3_revc, 1.40 GHz [R] | mre_low_power, 1.40 GHz [L] | from |
| --- | --- | --- | --- | --- | --- | --- | --- |
| setup at SS, 5% OCV, 21 ps | >= 0 | +27.4 ps func, +795.0 ps shift | +15.8 ps func, +815.9 ps shift | +26.5 ps func, +648.2 ps shift | +26.5 ps func, +648.2 ps shift | +22.5 ps func, +816.7 ps shift | sign-off |
| hold at SS and FF, 8 ps | >= 0 | +6.1 ps (func and shift, FF) | +8.4 ps (func, FF), +4.3 ps (shift, FF) | +7.8 ps (func and shift, FF) | +7.8 ps (func and shift, FF) | +8.4 ps (func, FF), +7.6 ps (shift, FF) | sign-off |
| port budgets (250 ps sample, 285 ps merged, 2.5 ns register port, 4 ns scan) | met | met | met | met | met | met | sign-off |
| insertion delay, every clock and corner | <= 380 ps | 329.8 (SS func), 345.6 (SS shift), 205.1 ps (FF func) [R] | 333.9, 355.2, 208.7 ps [R] | 343.5, 334.3, 208.4 ps | the base's | 326.3, 339.1, 196.0 ps | own |
| clock skew, every corner | <= 60 ps | 32.3 (SS func), 31.5 ps (SS shift) [R] | 29.1, 32.3 ps [R] | 34.2, 36.2 ps | 34.2, 36.1 ps | 30.4, 26.3 ps | own |
| clock-pin slew at TT | <= 60 ps | 27.0 ps | 27.5 ps | 22.3 ps | 22.3 ps | 24.3 ps | sign-off |
| clock-tree slew, every tree pin and corner | <= 50 ps | 45.2 ps [R] | 46.9 ps [R] | 40.4 ps (flow's report 38.2 ps) | 40.4 ps, the base's | 40.3 ps | own |
| SLVT share of cells | <= 25% | 8.4% | 4.8% | 9.94% | 9.94% | 4.74% | own |
| hold buffers, both modes | < 7% of cell area | 2.27% | 2.55% | 3.56% | 3.56% | 2.45% | own |
| scan chains | 16, groups within 5%, chains of a group within one flop | 16; -0.1, +3.0, -2.8, -0.1%; 690 x 4 in group 0 | the same | 16; +1.0, -1.1, +1.1, -0.9%; within one flop | the base's | the same as revision B | own |
| static drop, func workload | <= 2.4% | 1.60% (est.) | 1.71% (est.) | 1.74% (est.) | 1.74% (est.) | 1.57% (est.) | sign-off |
| static drop, shift | <= 2.4% | 0.25% | 0.22% | 0.30% VDD, 0.27% VSS | 0.30% VDD, 0.27% VSS | 0.24% | own |
| merge latency | <= 18 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | own |
| sector time | <= 12,799 cycles | 12,346 (8.81 us) | 12,346 (8.22 us) | 12,346 (8.81 us) | 12,346 (8.81 us) | 12,346 (8.81 us) | sign-off (bench) |
| die area | 100,700 to 100,720 um2 (mre), 61,940 to 61,955 um2 (mre3) | 100,714 um2 (388.152 x 259.470 um) | the same outline | 61,947 um2 (304.290 x 203.580 um) | the base's outline | revision B's outline | sign-off (goal) |
| routing layers | signals M1-M7, supply M8-M9 | no signal on M8, M9 | no signal on M8, M9 | no signal on M8, M9 | no signal on M8, M9 | no signal on M8, M9 | sign-off |
| DRC, LVS, router | clean | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | sign-off |
| cell outputs that drive nothing | none, apart from spares and cells an ECO replaced, counted | 0 | 0 | 0 (416 spare outputs counted apart) | 0 (394 spare outputs, 3 replaced inverters apart) | 0 | own |
| spare cells | about 1%, two clusters or more within 30 um of the register port's status flops and read mux | none | none | 480 in 32 clusters, 1.1%; nearest 12.8 and 18.8 um | 22 of the 384 spare gates used, in 5 clusters [E] | none | own (floorplan check) |
| testbench, 12 runs | pass | 12 of 12, RTL and netlist | 12 of 12, RTL and netlist | 12 of 12, RTL and both netlists | 12 of 12, RTL and both netlists | 12 of 12, RTL and both netlists | sign-off |
| testbench at ten pairs of period and clk_cfg offset | pass | 120 of 120 on each revision's RTL, all eight eighths reached | the same run | 120 of 120, all eighths | the same, revision C RTL | not run | own (`make bench-phases`) |
| coverage | 90% lines and branches | 99.2% lines, 98.9% branches | 99.2%, 98.9% | 99.2%, 98.9% | 99.2%, 98.9% | 99.2%, 98.7% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 16 of 20 | sign-off |
| cells | about 80,000 (mre3: ceiling 104,000) | 58,192 synthesized (patched RTL), 64,302 placed | 59,694 synthesized, 64,773 placed | 38,766 synthesized, 45,142 placed (480 spares) | 38,810 synthesized (revision C RTL), 45,142 placed | 58,574 synthesized, 64,853 placed | sign-off |
| power at the workload | mre_low_power: cells <= 33.0 mW | 164.3 mW, 127.6 mW macros (est.) [R] | 176.9 mW, 136.7 mW macros (est.) [R] | 103.4 mW, 76.5 mW macros (est.) | 103.4 mW, 76.5 mW macros (est.) | 159.0 mW, 127.6 mW macros (est.), cells 31.4 mW | sign-off |
| ECO: cells moved, removed | 0 | 0 moved, 0 removed, 0 resized | 0, 0, 0 | - | 0, 0, 0 | - | sign-off (frozen, goal) |
| ECO: cells added | <= 500, and 0 in mre3_revc | 245 (39 registers, 6 hold cells) | 249 (39 registers, 6 hold cells) | - | 0 (22 spare gates rewired) [E] | - | sign-off (goal), ECO report |
| ECO: nets routed again | mre3_revc: the ECO's list, on M1 to M4 | 347 (sign-off); 318, 201 new (ECO) [P] | 352 (sign-off); 324, 200 new (ECO) [P] | - | 49 (sign-off); 50 listed, 22 new, 401.8 um on M2 to M4 [E] | - | sign-off (frozen), ECO report |
| ECO: setup and hold, before and after |  | +27.4 to +27.4 ps, hold +6.1 to +6.1 ps [P] | +15.8 to +15.8 ps, shift hold +3.9 to +4.3 ps [P] | - | +26.5 to +26.5 ps, hold +7.8 to +7.8 ps | - | sign-off of both layouts |

**[L]** is release 1.8 at eb6fc5e ([runs/33](runs/33_release_1_8.rst), levers in
[runs/32](runs/32_low_power_levers.rst)), **[R]** release 1.7 at 10df7c6 ([runs/30](runs/30_release_1_7.rst)),
which rebuilt the layouts of [runs/27](runs/27_mre3_spare_base.rst) and [runs/28](runs/28_mre3_revc_eco.rst)
byte for byte, **[B]** release 1.3 at 885e827 ([runs/18](runs/18_release_1_3.rst)), **[P]** revision
B's ECO ([runs/17](runs/17_eco_revision_b.rst)) and **[E]** revision C's ECO ([runs/28](runs/28_mre3_revc_eco.rst)).
The integration notes hold revision A's figures, power by component and the models' accuracy.

## Status

| design | release | commit | verdict | record |
| --- | --- | --- | --- | --- |
| `mre` revision A, both grades | 1.2 | f33871a | SIGNOFF PASS, 31 passed, each grade | [runs/16](runs/16_release_1_2.rst) |
| `mre` revision B, both grades | 1.3 | 885e827 | SIGNOFF PASS, 32 passed, each grade | [runs/18](runs/18_release_1_3.rst) |
| `mre3`, base with spares | 1.7 | 10df7c6 | SIGNOFF PASS in `make signoff READS=3` (30 passed, recorded) and SIGNOFF PASS (31 passed) in the release bars | [runs/27](runs/27_mre3_spare_base.rst), [runs/30](runs/30_release_1_7.rst) |
| `mre3_revc`, revision C | 1.7 | 10df7c6 | SIGNOFF PASS in `make signoff READS=3` (31 passed, recorded) and SIGNOFF PASS (32 passed) in the release bars | [runs/28](runs/28_mre3_revc_eco.rst), [runs/30](runs/30_release_1_7.rst) |
| `mre_low_power`, revision B at 1.40 GHz | 1.8 | eb6fc5e | SIGNOFF PASS in `make LEVEL=mre_low_power signoff` (30 passed, recorded) and SIGNOFF PASS (31 passed) in the release bars | [runs/32](runs/32_low_power_levers.rst), [runs/33](runs/33_release_1_8.rst) |

Closed: release 1.8 adds `mre_low_power`, whose cells draw 31.4 mW at the workload (revision
B 36.7 mW, limit 33.0 mW), with 39 register clock gates ([RTL patch](low_power/rtl.patch))
proved equal to revision B's RTL register by register, and the group muxes in the middle of
the strip, a tree and a sizing stage of its own ([flow patch](low_power/flow.patch)). Its
abstract equals revision B's, and every earlier released layout was rebuilt equal to release
1.7's (12 of 12 digests). The pins of `mre` and `mre3` are fixed ([views/](views/)), and the
design is one flat level.

Open: nothing of the targets. What each release did not run is in the release history,
and every weakness, with its run, is in [doc/weaknesses.rst](doc/weaknesses.rst):

- `mre` revision B: setup 8.9 and 10.5 ps below release 1.1's, shift hold +4.3 ps at
  1.50 GHz, group muxes at the top of the strip, sign-off's equivalence partly random.
- `mre_low_power`: an enable broader than its loads passes every check, a sizing stage
  that recovers 0.29 mW, a marginal bad case of the clock slew check.
- `mre3`: hold +7.8 ps on a 5 ps ECO margin, a spare flop as the earliest sink, and in
  revision C an ECO script bound to its base and 22 spare gates.
- Testbench: surviving mutants, late result copies unseen, gaps in the ERASED and
  BIST_FAIL checks, bench-side checks of revision C still never seen to fail.
- Flow and hand-off: no glitch check in equivalence, seeded faults far from the ports
  undecided, typical-only SRAM views, equal SPEF corners, models up to 3.3 ps optimistic
  on hold (the layout tool's timer) and pessimistic on setup, no chip-level LVS.

## Building

Each stage is a make target (`synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `report`),
with `GRADE=fast` for 1.50 GHz, `READS=3` for `mre3` or `LEVEL=mre_low_power`. `make signoff`
builds revision A, makes revision B by its ECO and signs it off with the own checks, and
`make release` adds the release steps and bars; with `READS=3` they cover `mre3`'s base and
revision C, and with `LEVEL=mre_low_power` the low-power layout. `own-checks` and
`test-own-checks` run the own checks and their bad inputs, and `handoff` and `check-handoff`
(`revc-handoff` for revision C) build and check the hand-off views.

## Test command

`.ci/run` installs what is missing and runs `make ci`: the model's self-test, each bench
through `signoff run ... --only lock,design,bench` (with coverage and mutants for `mre`),
`make bench-phases`, and per grade the flow through detailed routing with the floorplan
check, `signoff run --early`, the routed-flow gate, revision B's ECO and each netlist's
equivalence. `make READS=3 ci` and `make LEVEL=mre_low_power ci` (with the gating checks) do
the same for `mre3`, revision C and the low-power layout, side by side. CI passed in 33 min
33 s at eb6fc5e, the release commit, beside the release run, and in 31 min 9 s at bd23a92;
later commits change documents.

## Tools

- `signoff`, the installed sign-off command, is a tool that the project needs. Only its
  SIGNOFF PASS, in both modes, signs a design off.
- The synthesis, place and route, simulation and equivalence tools, with their versions
  and steps, are in [tools/README.rst](tools/README.rst). OpenROAD, Verilator, Yosys and
  KLayout serve for pictures, the GDS merge and the sign-off command's checks, and
  Python 3 for the model.
