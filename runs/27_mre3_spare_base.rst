Derivative mre3: the base with spare cells
==========================================

We laid out ``mre3`` again from the placement stage up with spare cells, at
four flow threads, in the working checkout with the flow files of commit
9e2a18b, and ran ``make READS=3 signoff-command`` and ``make READS=3
own-checks`` on that layout. Synthesis and the floorplan are release 1.5's.

Spare clusters
--------------

The placement stage made 32 clusters of 15 cells after global placement
(``build/mre3/spares.rpt``):

- 24 grid clusters in the logic strip, at y = 5.1 and 30.1 um and every 25 um
  from x = 5.1 to 280.1 um;
- 6 grid clusters in the east region at x = 280.1 um, from y = 55.1 to
  180.1 um, since the channels and the rows under and above the macros fall
  in their halos or blockages;
- 2 clusters at the centre of the register port's status flops (219.3,
  12.1 um) and of its read data flops (235.2, 2.0 um).

That is 480 cells, 416 of them with an output that drives nothing (the
cell check exempts and counts them), and 32 spare flops, which the
floorplan check counts apart from the synchronizers. Every spare survived
the tree, routing and the timing ECO. Each spare flop took the clock that most of
the 16 flops nearest to it have: a group clock along the strip (groups 0 to
2), mostly group 3 in the east region, and the register port's ``clk_cfg``
at clusters 09, 30 and 31. The floorplan check reports clusters 09,
30, 31 and 21 at 12.8, 18.8, 18.9 and 28.5 um from the register port's
status flops or read data flops, whichever is farther.

Before and after
----------------

Release 1.5's figures are those of runs/26. Sign-off figures are from
``signoff run signoff/mre3.toml`` (SIGNOFF PASS, 31 passed), the others from
the own checks (277 items passed).

=================================  =====================  =====================
figure                             release 1.5            base with spares
=================================  =====================  =====================
placed cells (sign-off)            44,296                 45,142 (480 spares)
setup, func SS                     +18.5 ps               +26.5 ps
setup, shift SS                    +628.5 ps              +648.2 ps
hold, func and shift FF            +9.5 / +8.7 ps         +7.8 / +7.8 ps
tree slew, own, SS / TT / FF       45.8 / 41.1 / 40.0 ps  40.4 / 34.0 / 31.8 ps
tree slew, flow's report, SS       42.9 ps                38.2 ps
insertion delay, own, SS func      336.1 ps               343.5 ps
skew, own, SS func / shift         34.5 / 45.6 ps         34.2 / 36.2 ps
clock-pin slew at TT (sign-off)    22.5 ps                22.3 ps
hold buffers, own                  3.45%                  3.56%
SLVT cells, own                    10.02%                 9.94%
static drop, func (est.)           1.86%                  1.74%
static drop, shift, own            0.31% VDD              0.30% VDD
power at the workload (est.)       103.0 mW               103.4 mW
=================================  =====================  =====================

The spares added about 49 um2 of cells near the register port and along the
strip, and global placement ran on the same netlist, so the placement and
the tree came out different from release 1.5's. The tree slew fell by 5.4 ps
at SS and the worst setup path moved from a lane's reciprocal to slice 0's
correction stage. The earliest sink of ``clk_core`` at SS is now spare
flop ``spare_11_flop`` in the east of the strip, since a spare flop is a sink
of the tree like any other. The skew it sets, 34.2 ps, is under release
1.5's.

What was not run here
---------------------

The hand-off views, the closure report and the early sign-off were run in
the release (runs/29), not on this layout.
