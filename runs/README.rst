Runs
====

One row a run that decided something. Slack is at SS with 5% OCV and 21 ps
of setup uncertainty for setup, and at FF for hold; area is standard-cell
area. A record of each run stands beside this table.

=====  =====  ========  ===================  ==========  ========  ========  ========  =====  =========  ========================================
run    grade  commit    stage reached        WNS (ps)    TNS (ps)  hold      overflow  DRC    area um2   record
=====  =====  ========  ===================  ==========  ========  ========  ========  =====  =========  ========================================
1      1.40   0a13312   placement            -93         -7,200    not run   not run   -      6,680      01_first_synthesis, 02_adders_at_placement
2      1.40   56550c5   placement            -30.8       -495      not run   not run   -      -          02_adders_at_placement
3      1.40   5a522b4   placement, 4 seeds   -11 to -28  -29 to    not run   not run   -      -          03_rtl_paths
                                                         -131
4      1.40   before    detailed route       +28.3       0         +7.3      0         0      9,721      05_first_full_signoff (first run)
              5b94212
5      1.40   5b94212   GDS, sign-off        +24.4       0         +6.6      0         0      9,723      05_first_full_signoff (second run)
6      1.40   5d17fe3   make signoff         +24.4       0         +6.6      0         0      9,723      06_make_signoff
7      1.40   42ae73b   make release         +24.4       0         +6.6      0         0      9,723      07_closure, 08_release
8      1.50   1f45d46   GDS, sign-off        +18.6       0         +6.0      0         0      9,745      10_fast_grade (first run)
9      1.40   03bac6f   GDS, sign-off        +37.9       0         +3.4      0         0      9,770      10_fast_grade (fixed pins)
10     1.50   03bac6f   GDS, sign-off        +24.7       0         +8.2      0         0      9,773      10_fast_grade (fixed pins)
11     1.40   0249ada   make release         +37.9       0         +3.4      0         0      9,770      12_release_1_1
12     1.50   0249ada   make release,        +24.7       0         +8.2      0         0      9,773      11_fast_closure, 12_release_1_1
                        stopped at hand-off
13     1.40   3d124dc   GDS, sign-off        +27.4       0         +6.1      0         0      9,712      14_scan_clock_entry
14     1.50   3d124dc   GDS, sign-off        +15.8       0         +3.9      0         0      9,823      14_scan_clock_entry
15     1.40   f33871a   make release         +27.4       0         +6.1      0         0      9,712      13_end_of_run, 15_handoff_sdc,
                                                                                                         16_release_1_2
16     1.50   f33871a   make release         +15.8       0         +3.9      0         0      9,823      13_end_of_run, 15_handoff_sdc,
                                                                                                         16_release_1_2
17     1.40   d05db8d   revision B: ECO,     +27.4       0         +6.2      0         0      9,747      17_eco_revision_b (run 1, electrical
                        sign-off                                                                         failed)
18     1.50   d05db8d   revision B: ECO,     +10.9       0         +3.4      0         0      9,858      17_eco_revision_b (run 1, electrical
                        sign-off                                                                         failed)
19     1.40   2129e08   revision B: ECO,     +27.4       0         +6.2      0         0      9,748      17_eco_revision_b (run 2, own cell
                        sign-off, own                                                                    check failed)
20     1.50   2129e08   revision B: ECO,     +15.8       0         +3.1      0         0      9,859      17_eco_revision_b (run 2, own cell
                        sign-off, own                                                                    check failed)
21     1.40   885e827   revision B:          +27.4       0         +6.1      0         0      9,748      18_release_1_3
                        make release
22     1.50   885e827   revision B:          +15.8       0         +4.3      0         0      9,859      18_release_1_3
                        make release
23     1.40   before    mre3: placement,     -742.5      -2,704    not run   not run   -      -          19_mre3_first_synthesis,
              c54e78e   plan's floorplan                                                                 20_mre3_floorplan
24     1.40   before    mre3: placement,     -497.2      -6,782    not run   not run   -      -          20_mre3_floorplan
              c54e78e   kept floorplan
25     1.40   c54e78e   mre3: GDS with ECO,  +9.0        0         +13.3     0         0      6,758      20_mre3_floorplan, 21_mre3_closure
                        sign-off (open)
26     1.40   7fe811a   mre3: make release   +9.0        0         +13.3     0         0      6,758      21_mre3_closure, 22_release_1_4
                        (open)
27     1.40   f08f985   mre3: own clock      +9.0        0         +13.3     0         0      6,758      24_mre3_clock_tree (the own check
                        check with via                                                                   failed at 52.3 ps)
                        resistance
28     1.40   before    mre3: GDS with ECO,  +17.5       0         +13.5     0         0      6,761      24_mre3_clock_tree (the own check
              b0ba87a   mirrored macros,     (flow)                (flow)                                failed at 57.1 ps)
                        45 ps tree
29     1.40   before    mre3: GDS with ECO,  +18.5       0         +13.1     0         0      6,799      23_mre3_registers_within_reads,
              b0ba87a   40 ps tree,                                                                      24_mre3_clock_tree (rebuilt check
                        sign-off                                                                         failed: scan chain view)
30     1.40   40d440b   mre3: ECO hold       +18.5       0         +8.7      0         0      6,740      25_mre3_closure_hold
                        margin 5 ps,
                        sign-off --record
31     1.40   daab491   mre3: make release   +18.5       0         +8.7      0         0      6,740      26_release_1_5
32     1.40   9e2a18b   mre3: base with      +26.5       0         +7.8      0         0      6,824      27_mre3_spare_base
                        spares, GDS with
                        ECO, sign-off, own
33     1.40   8614bc6   mre3_revc: ECO,      +21.3       0         +8.5      0         0      6,824      28_mre3_revc_eco (frozen, equivalence
                        frozen and           (flow)                (flow)                                and routing only)
                        equivalence
34     1.40   007e2bf   mre3: sign-off       +26.5       0         +7.8      0         0      6,824      27_mre3_spare_base
                        --record
35     1.40   43907fd   mre3_revc: sign-off  +26.5       0         +7.8      0         0      6,824      28_mre3_revc_eco
                        --record, own
36     1.40   8e0dd25   mre3 and mre3_revc:  +26.5       0         +7.8      0         0      6,824      29_release_1_6
                        make release
37     1.40   10df7c6   mre3 and mre3_revc:  +26.5       0         +7.8      0         0      6,824      30_release_1_7
                        make release,
                        sign-off --record
38     1.40   before    mre_low_power:       +29.2       0         +5.5      0         0      -          32_low_power_levers (baseline, gated,
              6804230   levers to GDS,                                                                   buffers, trunk)
                        sign-off groups
39     1.40   before    mre_low_power:       +22.5       0         +7.6      0         0      -          32_low_power_levers (packed, sized)
              d5957e3   sizing stage,
                        sign-off groups
40     1.40   eb6fc5e   mre_low_power:       +22.5       0         +7.6      0         0      9,762      31_low_power_measurement,
                        make release,                                                                    33_release_1_8
                        sign-off --record
41     1.40   56bdcd1   GDS, hand-off        +24.5       0         +5.5      0         0      9,712      34_handoff_gated_registers
42     1.40   56bdcd1   mre_low_power:       +20.2       0         +8.8      0         0      9,762      34_handoff_gated_registers
                        GDS, hand-off
43     1.50   4707c47   GDS, hand-off        +11.7       0         +6.3      0         0      9,823      34_handoff_gated_registers
44     1.40   1b9c231   revision B: make     +19.1       0         +7.1      0         0      9,814      35_core_reset_end (record failed)
                        signoff
45     1.40   9d573b3   mre3: GDS, sign-off  -22.2       -22.2     +7.4      0         0      -          35_core_reset_end (first base)
                        slack group
46     1.50   fa1fb35   revision B: make     +11.9       0         +8.8      0         0      9,790      35_core_reset_end
                        signoff --record
47     1.40   063d55a   revision B: make     +19.1       0         +7.1      0         0      9,814      35_core_reset_end
                        signoff --record
48     1.40   feb1600   mre_low_power: make  +23.5       0         +6.7      0         0      9,781      35_core_reset_end
                        signoff --record
49     1.40   073a149   mre3: make signoff   +37.3       0         +7.1      0         0      6,767      35_core_reset_end
                        --record
50     1.40   073a149   mre3_revc: make      +37.3       0         +7.1      0         0      6,767      35_core_reset_end
                        signoff --record
=====  =====  ========  ===================  ==========  ========  ========  ========  =====  =========  ========================================

Runs 17 to 22 are revision B, built by the ECO on the grade's routed layout
of release 1.2; the area is that of the whole revision B layout.

Runs 23 to 26 are the three-read derivative ``mre3``, in its own outline.
Runs 23 and 24 were placements in the working checkout before commit c54e78e,
with ideal clocks; their slack is the flow's, at placement. Run 25 is the
sign-off run that recorded the ``mre3`` rows of runs/signoff.csv (commit
da7375f), and run 26, the release, built its layout byte for byte. Both
sign-off runs were SIGNOFF OPEN (runs/21).

Runs 32 to 36 are release 1.6: ``mre3``'s base with spare cells and its
revision C, which the metal-only ECO makes on that base's routed layout.
Revision C's area is the base's, since the ECO adds no cell. Runs 32 and 34
are one layout, built in the working checkout with the flow files of commit
9e2a18b; run 34 recorded the ``mre3`` rows of runs/signoff.csv. Runs 33 and 35
are one revision C layout; run 35 recorded the ``mre3_revc`` rows. Run 36,
the release, built both layouts byte for byte. Run 37 is release 1.7,
which built the same two layouts byte for byte again and recorded both
designs' figures with ``--record``.

Runs 27 to 31 are ``mre3`` in release 1.5. Run 27 read release 1.4's layout
with the own checks' extraction mended; its slack is that layout's sign-off.
Runs 28 and 29 were layouts in the working checkout before commit b0ba87a,
and run 28's timing is the flow's own report. Run 29 is the full sign-off
run that first passed bench, gatesim, coverage and mutants on ``mre3``, and
it failed only the scan chain view, which had not yet been renewed. Run 30 is
the sign-off run that recorded the ``mre3`` rows of runs/signoff.csv (commit
db67e82, SIGNOFF PASS), and run 31, the release, built its layout byte for
byte.

The grade is the core clock in GHz: 1.40 (714 ps) or 1.50 (666 ps).

Run 4 was the first routed layout, built from the flow's working files just
before commit 5b94212; its slacks are the flow's own report. Run 5 is the
sign-off command's, on a clean clone. Run 7 built the same layout byte for
byte from the frozen outline, and is the release.

Run 8 was the first routed layout of the 1.50 GHz grade, from working files
equal to commit 1f45d46, with the sign-off command's slacks. Runs 9 and 10
rebuilt both grades with the pins fixed from release 1.0 and the dead cells
removed, in the working checkout at commit 03bac6f, and were the sign-off
runs that recorded runs/signoff.csv. Runs 11 and 12 are release 1.1, one
clean clone for both grades, and built the layouts of runs 9 and 10 byte for
byte. Run 12 stopped at its hand-off check, and its remaining steps were run
by hand on the same build.

Runs 13 and 14 rebuilt both grades from the clock tree stage with the
group-0 scan clock entry, in the working checkout at commit 3d124dc, and
were the sign-off runs that recorded runs/signoff.csv at commit 4d7ad37.
Runs 15 and 16 are release 1.2, one clean clone for both grades side by
side, and built the layouts of runs 13 and 14 byte for byte. The testbench
runs of runs/13 ran on the RTL, and the hand-off views of runs/15 were first
built from the layouts of runs 11 and 12.

The placed layout of run 5 is ``placed.png`` (flow/image.tcl on the placed
DEF at 0.25 um a pixel, halved), and the routed one is the README's picture.

Runs 38 and 39 are the levers of the low-power layout, each judged on
sign-off's power, slack, electrical and clocks groups in the working
checkout; the row gives the last of each. The measurement that chose the
gated banks (runs/31) read release 1.7's power check of revision B (run
37) and built no layout. Run 40 is release 1.8, which built the layout of
run 39's sized run again.

Runs 41 to 43 built revision A of both grades and the low-power layout from
the RTL before the core reset mend, in a checkout of commit 56bdcd1 with the
hand-off changes of runs/34 as working files, to check the hand-off views.
Their slack is the flow's final report, and none of them ran sign-off. Runs
44 to 50 are the layouts of runs/35, made from the mended RTL. Run 44 passed
every check but the record one, whose recorded wire length belonged to the
earlier layout, and run 47 signed the same layout off with ``--record``. Run
45 is sign-off's slack group alone on the first base, before the rule for
cells over the macro row.

