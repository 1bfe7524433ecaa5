Closure report of the 1.50 GHz layout
=====================================

``make closure-report GRADE=fast`` read the routed layout of run 10 (commit
03bac6f) with the project's own extraction, one mode and corner a session, as
runs/07 did for the 1.40 GHz layout of release 1.0. The classes are those of
runs/07. The reports are under build/closure_fast. These are not sign-off
figures: sign-off read +24.7 ps of setup and +8.2 ps of hold on the same
layout, where this report reads 23.9 and 8.0 ps.

Setup by class
--------------

At SS in functional mode, 23,951 endpoints:

================  =========  ===========  =====  ===========================================
class             endpoints  worst (ps)   cells  worst path
================  =========  ===========  =====  ===========================================
ports             260        23.9         9      ``mrg_ready`` into the FIFO fill count
lanes, inside     2,971      26.8         22     reciprocal into the stage 5 low sum
estimators        5,577      28.4         15     sample difference into the error sum
correction        3,000      32.1         16     stage 4 high word into the stage 5 sum
other             7,947      33.2         -      in no class
read word         771        74.6         12     segment start into the correction
macro read        161        82.1 (est.)  6      macro read data into the BIST compare
into the lanes    501        87.7         11     correction mask into the lane sort
crossings         801        109.2        12     register port into the sequencer
median            1,042      116.5        9      median into the estimator difference
register port     920        4,200.4      12     inside ``u_regs`` on ``clk_cfg``
================  =========  ===========  =====  ===========================================

The ports class now leads. ``mrg_ready`` takes its 285 ps budget, then the
port buffer, two gates, a 31.5 ps hold buffer that repair put there for FF,
and the fill arithmetic:

::

        324.5  324.5   clock network delay (propagated)
        285.0  609.5 v input external delay
         23.3  634.0 v input3476/Y (BUFx3_ASAP7_75t_SL)
         31.5  690.9 v hold5523/Y (BUFx4_ASAP7_75t_L)
         45.2  816.4 v _102250_/Y (AO33x2_ASAP7_75t_SL)
         20.9  871.7 ^ _104126_/Y (AND2x2_ASAP7_75t_L)
                23.9   slack (MET)

The lane path is a carry chain of 22 cells over 17.9 um, all of its gates
SLVT already. The correction and estimator paths are chains of majority
cells, about half of them SLVT. None of the four has a long wire.

Hold
----

============  ==========  ==============================================================
mode, corner  worst (ps)  path
============  ==========  ==============================================================
func, SS      29.3        a pass-1 sample register to a chain neighbour's SI
func, FF      8.0 (est.)  ``sample_port_data[15]`` to ``u_sample2.u_macro/wd_in[15]``
shift, SS     29.3        as functional SS
shift, FF     8.0 (est.)  as functional FF
============  ==========  ==============================================================

Between stagger groups the worst hold is 1,965.9 ps at FF, and between chain
neighbours 10.2 ps at FF over 10,999 links.

Port budgets
------------

Functional mode, in ps, worst bit of each group:

===========  ======  =========  =========  =========  =========
group        budget  use at SS  setup, SS  setup, FF  hold, FF
===========  ======  =========  =========  =========  =========
smp inputs   250     296.6      119.4      243.6      36.4
smp_ready    250     317.0      99.0       230.4      54.0
mrg_ready    285     357.1      23.9       172.9      28.2
mrg outputs  285     276.6      104.4      217.7      20.5
cfg inputs   2,500   582.2      1,917.8    2,180.8    16.5
cfg outputs  2,500   310.5      2,189.5    2,325.7    40.7
scan_in      250     248.2      167.8      271.4      15.2
scan_out     250     355.0      61.0       212.2      31.6
===========  ======  =========  =========  =========  =========

In shift every group keeps over 780 ps of setup, and the least hold is 9.5 ps
at FF on the register port inputs.

Routing over the lanes
----------------------

Global-route demand over the lane instances lies between 5.7% (M7) and
19.4% (M6) of the usable tracks, close to runs/07. The busiest 2.3 um tiles reach 82% on M4 and 83% on M6.

What would limit the next step
------------------------------

A step to 1.60 GHz (625 ps) takes another 41 ps, which every class above 74 ps
survives and the first five do not.

- ``mrg_ready`` needs 17 ps more than it has. The hold buffer between the
  port and the fill arithmetic is the first thing to move, to the branch
  that needs it. Beyond that, the fill count would have to take a registered
  ready, a cycle of ready latency that the interface would have to state.
- The lane chain is SLVT already, so sizing has little left. A prefix adder
  for the stage 5 sum, or the sum split over two stages, is an RTL change
  with a cycle of latency (16 of the 18 allowed are used).
- The correction and estimator chains still have LVT majority cells, so
  SLVT (9.3% of cells against the 25% cap) and useful skew come first there.

Not run or not checked
----------------------

- Setup at TT and setup in shift mode by class were not reported.
- The report has no pass or fail of its own, so it has no bad case.
- The route demand is that of the clock-tree database's global route, as in
  runs/07.
