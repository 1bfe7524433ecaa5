Derivative mre3: closure of the kept floorplan
==============================================

The kept floorplan (runs/20) was carried to GDS by the block's flow scripts at
four threads, and then by the timing ECO stage, which ``make READS=3 layout``
always runs. The figures below come from the release runs of commits 2fc8add
and 7fe811a (runs/22), each of which rebuilt the layout from an empty build
folder. Both final DEFs have the md5 a6f774b8ad6dd891615058a2de0fe117, the
same as the layout of commit c54e78e that was first signed off with
``--record`` (the rows of runs/signoff.csv), so the layout repeats exactly at
four threads, and the two runs' sign-off figures are equal.

Flow
----

Timing in the flow's own reports (``build/mre3/logs``): setup is func at SS,
and hold is the worst of both modes at the slow and the fast corner. The
routing stage times on estimated and then on global-route parasitics; the
report stage, run on the routed layout and again after the ECO, on extracted
parasitics:

=================================  ===========  ==========  ==========================
stage                              setup (ps)   hold (ps)   parasitics
=================================  ===========  ==========  ==========================
routing stage, before its repair   -74.1        -8.9        estimated
routing stage, after its repair    +2.1         +10.1       global routes
routed layout                      +4.3         +0.4 (FF)   extracted; sign-off found
                                                            one pin 0.04 fs short of
                                                            hold (runs/20)
after the ECO stage (final)        +4.3         +13.5 (FF)  extracted
=================================  ===========  ==========  ==========================

The ECO stage found no setup violation and 32 hold endpoints under its
margin, inserted 842 hold buffers and resized 114 cells (949 cells changed,
1,856 nets routed again). The detailed router's repair went from 48
violations to 0 in three passes, with no antenna violation. Global routing
left no overflow. After the ECO the flow's report counts 44,721 cells,
6,758.0 um2 of cell area, 2,966 SLVT cells (6.6%) and 2,856 hold cells
(3.39% of cell area).

The flow's clock report at SS (its report stage's own extraction) names a
clock slew of 50.3 ps at read 0's parameter macro clock pin, over the 50 ps
limit. The own clock check, which reads the final layout's SPEF
(``build/checks_mre3/final.spef``), found 46.2 ps at such a pin (read 2's,
shift SS) and 46.6 ps at most on any tree pin (the input of the leaf buffer
``clkbuf_leaf_0__08209_``), 3.4 ps inside the limit. The two reports differ
by about 4 ps at that pin; we have not found why, and the own check is the
one held to the limit. The parameter macros' clock pins are the latest sinks
of ``clk_core`` and of ``clk_scan0`` to ``clk_scan2`` at every corner, since
each stands 42 um up from the strip within its read's sample macros.

Sign-off
--------

``signoff run signoff/mre3.toml`` on the final layout (the release run's
``make READS=3 signoff``): every check of the layout passes, and the four
checks that run the bench are open.

==============================  ======================================================
figure                          value
==============================  ======================================================
setup, func, SS                 +9.0 ps, ``g_lane[1]`` ``stage4_reciprocal[2]`` to
                                ``stage5_low[12]``
setup, shift, SS                +670.1 ps
hold, func and shift, FF        +13.3 ps, a scan input in read 0's estimator
hold, func, SS                  +32.7 ps
clock-pin slew, TT              28.7 ps
port skew                       12.0 ps
static drop, func workload      2.21% (15.4 mV) against 2.4%
power at the workload           102.3 mW, 76.5 mW of it in the macros (est.)
cells synthesized, placed       38,766 and 44,733
cell area, utilization          6,758.5 um2, 63.0%
wire                            333 mm on M2 to M7, none on M1, M8 or M9
DRC, router, LVS                0 violations; LVS 7 of 7
==============================  ======================================================

Setup is thin and spread: of 16,982 setup endpoints at SS, 3 lie under 10 ps
and 39 under 20 ps, 26 of those in the three slices' correction and
estimator pipelines and 13 in the merge lanes' reciprocal. No single path
stands out, and the layout meets the target, so no further repair was run.

Open items
----------

The bench, coverage, mutants and gate-level items are open, all from one
test. Revision B's locked testbench runs test=registers twice: the first run
at N = 3, the second at N = 4 (``computed_run(4, 0, "second registers
run")``). At three reads a START with N = 4 is a bad command, which the block
refuses as the specification says (STATUS shows it refused), so the second
run ends with 0 of 6,144 merged words after 40,000 cycles. The same happens
on the RTL and on the synthesized and final netlists. Coverage and mutants
are measured only over a bench that passes every test, so neither is
judged. The other 11 runs pass on the RTL (19 of 20 bench items) and on both
netlists (22 of 24 gate-level items).

We weighed three ways to close it, and none is open to us:

1. The design. Accepting N = 4 at three reads would break the specification
   (N from 1 to READS), and the bench would then fail on the missing read.
2. The derivative's testbench patch. The second run at N = 3 passes (a probe
   of the registers test with that one change, run once on the RTL and not
   kept), but the patch may change no check and the locked tb/pending row
   forbids changing a check to pass a test.
3. The locked testbench itself. It is locked at release 1.3, and released
   sign-offs of revisions A and B rest on it.

The items therefore stand in tb/pending with their cause, and ``mre3`` is
not signed off. The closing step would be a testbench release whose
registers test takes N from READS.
