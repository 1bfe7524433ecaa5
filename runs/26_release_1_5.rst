Release 1.5: mre3 signed off, make release READS=3 from a clean clone
=====================================================================

``make release READS=3`` ran in one fresh clone of commit daab491 beside the
locked limits, with nothing built. It started at 20:31 UTC, with four flow
threads a run. It built ``mre3`` from synthesis to GDS with the timing ECO
stage, then ran the sign-off command and every own check on its layout. The
release steps followed:

- the floorplan check;
- the hand-off views with their check;
- the drop maps;
- the closure report;
- the early sign-off on the placed layout;
- every own check's bad case, including the BIST fail map bench's on the RTL
  and on the final netlist;
- the bench at ten phases on the derivative's RTL, with its bad case;
- last, ``signoff run --release``.

From the start, in the background, it rebuilt revisions A and B of both
grades, two grades side by side, and compared their DEF and GDS with release
1.3's.

Verdicts
--------

==============================================  ===============================================
run                                             verdict
==============================================  ===============================================
``make signoff READS=3`` (signoff/mre3.toml)    SIGNOFF PASS, 31 passed (record among them)
``signoff run signoff/mre3.toml --release``     SIGNOFF PASS, 31 passed
exit of ``make release READS=3``                0 after 1:23:37 (h:mm:ss)
released layouts of revisions A and B           8 of 8 equal release 1.3's (DEF md5, GDS with
                                                its write dates read as zero)
==============================================  ===============================================

Frozen, antenna and levels had nothing to judge. tb/pending holds only its
locked row.

Revisions A and B: every DEF and GDS equals release 1.3's
(``views/released_layouts.digests``):

=================================  ================================  ================================
layout                             DEF md5                           GDS digest
=================================  ================================  ================================
revision A, 1.40 GHz               2bd8a6323e39f3eeeb17a8d14cbd7db6  6d0e2b1a5e17087349462383e783d489
revision A, 1.50 GHz               282807250caafb72ffa6540298ea801c  beef055a9a5e1875a90eb111b3eb6904
revision B, 1.40 GHz               a5519deabe7454b1e468c1655f9fccd3  8fcb4619f166cd218d8eaf868f55dbbf
revision B, 1.50 GHz               32f0739a15e0f271693dba8cde92f7e6  65726c222154ca946f19bfb744e7452d
=================================  ================================  ================================

Their verdicts of releases 1.2 and 1.3 stand, and their sign-off was not run
again.

mre3 figures
------------

The final DEF has the md5 eb1b24a67cc198ddcad8f4f4d4cda250, the same as the
layout whose sign-off recorded runs/signoff.csv (commit db67e82, run 30). The
record check passed.

=====================================  =============================================  ==========
figure                                 value                                          from
=====================================  =============================================  ==========
setup, func, SS                        +18.5 ps                                       sign-off
setup, shift, SS                       +628.5 ps                                      sign-off
hold                                   +9.5 ps (func, FF), +8.7 ps (shift, FF)        sign-off
clock-pin slew, TT                     22.5 ps                                        sign-off
static drop, func workload             1.86% (est.), limit 2.4%                       sign-off
power at the workload                  103.0 mW, 76.5 mW of it macros (est.)          sign-off
cells synthesized, placed              38,766 and 44,296                              sign-off
cell area, utilization                 6,739.5 um2, 63.0% (61.9% at the floorplan)    sign-off, own
die                                    304.290 x 203.580 um, 61,947 um2, 3:2 (goal    sign-off
                                       61,940 to 61,955 um2)
coverage                               99.2% lines, 98.9% branches                    sign-off
mutants                                29 of 30, 17 of 20 in control                  sign-off
insertion delay                        at most 336.1 ps (SS func), 329.9 ps (SS       own
                                       shift), 251.7 ps (TT), 204.0 ps (FF)
skew                                   at most 34.5 ps (SS func), 45.6 ps (SS shift,  own
                                       clk_scan0)
clock-tree slew                        at most 45.8 ps (SS), 41.1 ps (TT), 40.0 ps    own
                                       (FF); the flow's report 42.9, 38.3, 37.3 ps
SLVT                                   10.02% of cells                                own
hold buffers                           3.45% of cell area                             own
scan groups                            +1.0, -1.1, +1.1, -0.9% of a quarter; chains   own
                                       489/490/490/489, 480/480/479/479, 490 x 4,
                                       481/480/480/480
static drop, shift                     0.31% VDD, 0.27% VSS                           own
merge latency                          16 cycles                                      own
sector                                 12,346 cycles (8.81 us)                        sign-off
=====================================  =============================================  ==========

Checks
------

- Sign-off passed every check. Among them were bench (20 of 20), gatesim
  (24 of 24) and faults (5 of 5: revision B's two and the derivative's
  three).
- Every own check on the final layout passed, and every one failed on its
  bad input:
  - clocks at three corners in both modes (9 and 19 items a run);
  - cells 4 and scan 125;
  - shift simulation 16;
  - the four-state run 4;
  - shift drop 8;
  - latency 1;
  - BIST on the final netlist 4;
  - outline 4 and 3;
  - false paths 3;
  - the BIST fail map, 26 on the RTL and 26 on the final netlist.

  The clock slew check's bad input now fails the slew alone.
- The floorplan check passed 73 of 73 on the floorplan and on the
  placement.
- The 19 hand-off view files were built into ``build/mre3/handoff``, each
  naming the cell ``mre3``. The hand-off check passed 78 of 78 in 14
  sessions, and its bad inputs failed it.
- The early sign-off on the placed DEF gave SIGNOFF PARTIAL, 5 passed.
- The bench at ten phases on the RTL passed 121 of 121: the 120 runs, and the
  registers runs reaching all eight eighths of the ``clk_cfg`` cycle. Its bad
  case failed.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit daab491
in 1,444 s (24.1 minutes), while the release ran beside it.

Beside the release, we read revision B's own clock check again on the
rebuilt layouts in the same clone, now with via resistance. The slowest tree
slew is 45.2 ps at 1.40 GHz and 46.9 ps at 1.50 GHz, against the 41.8 and
43.2 ps of release 1.3. Both are under 50 ps, and every item passed at every
corner in both modes.

Not run: a chip-level LVS with the macros filled in, the hand-off models
against the flat netlist at TT and FF (they were compared at SS), and the
equivalence job's seeded faults on ``mre3``.
