Release 1.4: mre3, make release READS=3 from a clean clone
==========================================================

``make release READS=3`` ran in one fresh clone of commit 7fe811a beside the
locked limits, with nothing built, starting at 15:21 UTC, four flow threads
a run. It built ``mre3`` from synthesis to GDS with the timing ECO stage, ran
the sign-off command and every own check on its layout, then the release
steps: the floorplan check, the hand-off views with their check, the drop
maps, the closure report, the early sign-off on the placed layout, every own
check's bad case, the BIST fail map bench's bad case, the bench at ten phases
on the derivative's RTL with its bad case, and last ``signoff run
--release``. From the start, in the background, it rebuilt revisions A and B
of both grades, two grades side by side, and compared their DEF and GDS with
release 1.3's.

An earlier release run of commit 2fc8add (starting at 14:18 UTC) got through
the sign-off, the own checks, the hand-off views and their check, the
floorplan check, the early sign-off and the released layouts (all as below),
and stopped in the test of the own clock slew check. The block's bad input
makes the leaf buffer of ``g_lane[0].reset_lane`` the kit's weakest buffer.
In ``mre3``'s tree that delays the leaf by about 100 ps, so the skew failed
(103.8 ps against 60) beside the slew, and the test, which wants the slew to
fail alone, failed. The other bad cases of that run, run again with ``make
-k`` on the same build, all failed their checks as they should, and the bench
at ten phases passed as judged. Commit 7fe811a gives ``mre3`` a bad input of
its own, the same leaf buffer made a BUFx2: slew 84.5 ps, skew 37.6 ps and
insertion 310.1 ps, so only the slew fails. Its layout and every input of
its sign-off are those of commit 2fc8add.

Verdicts
--------

==============================================  ===============================================
run                                             verdict
==============================================  ===============================================
``make signoff READS=3`` (signoff/mre3.toml)    SIGNOFF OPEN, 27 passed; open: bench,
                                                coverage, mutants, gatesim
``signoff run signoff/mre3.toml --release``     SIGNOFF FAIL, 27 passed; failed: bench and
                                                gatesim (test=registers), coverage and
                                                mutants (ERROR: not measured, since a test
                                                fails)
exit of ``make release READS=3``                2 after 1:32:41 (h:mm:ss), from the last
                                                step, ``--release``, which exited 1
released layouts of revisions A and B           8 of 8 equal release 1.3's (DEF md5, GDS with
                                                its write dates read as zero)
==============================================  ===============================================

The open items are all test=registers, whose second run asks a three-read
block for four reads (runs/21); tb/pending lists each with that cause. The
release bars allow nothing open, so ``--release`` fails on those four and on
nothing else. ``mre3`` is therefore not signed off. Frozen, antenna and
levels had nothing to judge.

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

The final DEF has the md5 a6f774b8ad6dd891615058a2de0fe117, that of the
layout of commit c54e78e whose sign-off recorded runs/signoff.csv; the
record check passed 18 of 18 items.

=====================================  =============================================  ==========
figure                                 value                                          from
=====================================  =============================================  ==========
setup, func, SS                        +9.0 ps                                        sign-off
setup, shift, SS                       +670.1 ps                                      sign-off
hold, func and shift, FF               +13.3 ps                                       sign-off
clock-pin slew, TT                     28.7 ps                                        sign-off
static drop, func workload             2.21% (est.), limit 2.4%                       sign-off
power at the workload                  102.3 mW, 76.5 mW of it macros (est.)          sign-off
cells synthesized, placed              38,766 and 44,733                              sign-off
cell area, utilization                 6,758.5 um2, 63.0% (61.9% at the floorplan)    sign-off, own
die                                    304.290 x 203.580 um, 61,947 um2, 3:2          sign-off, own
insertion delay                        at most 301.2 ps (SS func), 294.2 ps (SS       own
                                       shift), 224.3 ps (TT), 182.4 ps (FF)
skew                                   at most 30.7 ps (SS shift, clk_scan0)          own
clock-tree slew                        at most 46.6 ps                                own
SLVT                                   6.63% of cells                                 own
hold buffers                           3.53% of cell area                             own
scan groups                            +1.0, -1.1, +1.1, -0.9% of a quarter; chains   own
                                       489/490/490/489, 480/480/479/479, 490 x 4,
                                       481/480/480/480
static drop, shift                     0.29% VDD, 0.22% VSS                           own
merge latency                          16 cycles                                      own
sector                                 12,346 cycles (8.81 us)                        sign-off
=====================================  =============================================  ==========

Checks
------

- Sign-off: lock, design, rebuilt, placement, size, structure, grid, equiv,
  rtl, crossings (9 of 9, with the counter's entry), parasitics,
  electrical, slack (36 of 36), corners, lvs, routing, macros, power,
  exceptions, constrained, clocks, sdc, ir, drc, goals, faults (revision B's
  two faults fail the bench) and record passed. Bench 19 of 20 items,
  gatesim 22 of 24, coverage 1 of 2 and mutants 0 of 1: open, from
  test=registers alone.
- Own checks on the final layout: clocks at three corners in both modes
  (9 and 19 items a run), cells 4, scan 125, shift simulation 16, four-state
  run 4, shift drop 8, latency 1, BIST on the final netlist 4, outline 4 and
  3, false paths 3, BIST fail map 26: every one passed, and every one failed
  on its bad input.
- Floorplan check: 73 of 73 on the floorplan and the placement; its bad DEF
  failed 10 items.
- Hand-off: the 19 view files built into ``build/mre3/handoff``, each naming the
  cell ``mre3``; the check passed 78 of 78 in 14 sessions, and its bad
  inputs failed it.
- Early sign-off on the placed DEF: SIGNOFF PARTIAL, 5 passed.
- Bench at ten phases on the RTL: 110 of 120 runs passed, the 10 registers
  runs failed as listed, and the registers runs reached all eight eighths of
  the ``clk_cfg`` cycle; the rule judges that a pass. Its bad case failed.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 7fe811a
in 1,487 s (24.8 minutes), with ``mre3``'s bench, flow through the timing ECO
stage and equivalence proof of its routed netlist.

Not run: a chip-level LVS with the macros filled in, the hand-off models
against the flat netlist at TT and FF (compared at SS), and the equivalence
job's seeded faults on ``mre3``.
