Scan clock entry of group 0
===========================

In release 1.1 the own clock check read ``clk_scan0`` in shift at SS at
379.6 ps in the 1.50 GHz grade and 371.9 ps in the 1.40 GHz grade, against
380 ps. The latest sinks were the parameter macro of read 0 (1.50 GHz) and
the first sample macro of read 0 (1.40 GHz), 54 ps and 51 ps after the latest
``clk_core`` sink. The other three scan clocks ended at 315 ps or less.

Where the time goes
-------------------

We traced the clock path to those two sinks stage by stage on the extracted
layouts of release 1.1, with the clock check's constraints and no derates,
once from ``clk_scan0`` in shift and once from ``clk_core`` in functional
mode. Both clocks reach the sink through the same group-0 mux and the same
tree behind it. In ps at SS:

==============================  ==========  ===========  ==========  ===========
stage                           1.50 GHz                 1.40 GHz
------------------------------  -----------------------  -----------------------
\                               clk_core    clk_scan0    clk_core    clk_scan0
==============================  ==========  ===========  ==========  ===========
pin to group-0 mux input        58.2        115.5        58.9        108.3
group-0 mux                     21.5        22.8         22.4        23.6
mux output to the sink          241.3       241.3        239.9       240.0
sink                            321.0       379.6        321.2       371.9
==============================  ==========  ===========  ==========  ===========

The whole difference lies in the entry from the pin to the mux. The mux and
the tree behind it are equal to within 1.3 ps. ``clk_core`` enters through a
root buffer at its pin and one leaf buffer at the muxes. ``clk_scan1`` to
``clk_scan3`` also enter through two buffers and reach their muxes at 62.6 to
66.0 ps where we traced them. ``clk_scan0`` passes four, 1.50 GHz grade:

::

     8.6   24 um of wire to the root buffer
    25.3   clkbuf_0_clk_scan0 (BUFx16f)
    10.3   104 um to the middle of the way
    26.1   clkbuf_1_0_0_clk_scan0 (BUFx12f)
     7.3   86 um to the muxes
    22.3   clkbuf_2_0__f_clk_scan0 (BUFx12f), drives two branches
    15.7   clkbuf_leaf_0_clk_scan0 (BUFx12f) with its input wire, drives the group-0 mux alone

``clk_scan0`` is the only scan clock with two loads, since the register port
mux takes it as well. The tree builder reported ``Clock net "clk_scan0" has
2 sinks`` with a path depth of 4 to 8. It ran one trunk to both muxes, split
it beside them through a branch buffer, and gave the register port's side
five more buffers of 15 to 17 ps each, so that the register port's registers
meet the group-0 registers. The branch and leaf buffers cost the group-0 mux
about 38 ps of cell delay against the other scan clocks.

Placing the register port mux beside its two clock pins, far from the group
muxes, was tried first in a scratch copy of the clock tree stage of the
1.50 GHz grade. The builder still shared one trunk, kept four buffers ahead
of the group-0 mux, and ran the register port's side out to the muxes and
back. We did not pursue it.

Fix
---

After the tree is built, the clock tree stage (flow/cts.tcl, section SCAN
CLOCK ENTRY) walks back from each group mux's shift input. Where the walk
meets a buffer that drives more than one branch, it connects the mux to that
buffer's input net, removes the buffers that then drive nothing, and removes
as many single-fanout delay buffers from the register port's side next to its
mux. Both grades report::

   cts: u_clocks.g_group[0].u_mux.u_cell moved onto clknet_1_0_0_clk_scan0 past 2 buffers, removed clkbuf_leaf_0_clk_scan0 clkbuf_leaf_1_clk_scan0 clkbuf_6_0__f_clk_scan0

A first version moved the mux without touching the register port's side.
The register port then became the latest ``clk_scan0`` sink (356.0 ps in the
1.50 GHz grade, 350.2 ps in the 1.40 GHz grade), and the skew of
``clk_scan0`` rose from 31.6 to 42.9 ps in the 1.40 GHz grade.

After the fix the group-0 mux input sees 77.3 ps (1.50 GHz) and 68.7 ps
(1.40 GHz). Its input slew rises to 33.7 and 41.8 ps, because the 86 to
101 um wire now ends at the mux, and the mux takes 2.9 and 3.5 ps longer.

Results
-------

Both grades were rebuilt from the clock tree stage in a scratch checkout at
commit 983429d with this change, through routing, GDS and the flow's reports, and the own
clock check ran on each extracted layout. ``clk_scan0`` in shift, earliest to
latest sink in ps:

=======  ================  ================  ================  ================
corner   1.50 GHz before   1.50 GHz after    1.40 GHz before   1.40 GHz after
=======  ================  ================  ================  ================
SS       343.6 to 379.6    313.8 to 343.3    340.3 to 371.9    305.3 to 335.0
TT       259.8 to 286.3    237.9 to 259.2    259.4 to 281.0    231.7 to 253.4
FF       212.4 to 233.8    195.0 to 212.2    210.4 to 229.2    188.4 to 207.5
=======  ================  ================  ================  ================

The skew of ``clk_scan0`` at SS went from 36.1 to 29.6 ps (1.50 GHz) and from
31.6 to 29.7 ps (1.40 GHz). Every other clock moved by 2.2 ps or less in
every mode and corner, except ``clk_cfg`` in the 1.50 GHz grade, which is
held to no limit and came 3.4 ps later. The latest sink of any clock is now
343.3 ps (1.50 GHz) and 335.0 ps (1.40 GHz), both ``clk_scan0`` at SS. All 84
items of the clock check pass in each grade. The slowest tree slew is 43.2 ps
(1.50 GHz, a macro buffer as before) and 41.8 ps (1.40 GHz, at the end of the
``clk_scan0`` trunk beside the muxes), against 43.0 and 39.8 ps before.

The flow's final report, before and after:

==========================  ==================  ==================
figure                      1.50 GHz            1.40 GHz
==========================  ==================  ==================
setup, func, SS             +20.7 / +11.7       +34.8 / +24.5
hold, func, FF              +8.9 / +9.5         +4.3 / +5.5
hold, shift, FF             +8.3 / +6.3         +4.3 / +5.5
hold, func and shift, SS    +29.3 / +27.5       +26.5 / +27.7
cells                       64,347 / 64,517     64,078 / 64,050
cell area (um2)             9,772.3 / 9,822.5   9,769.7 / 9,712.0
SLVT cells                  5,982 / 3,132       5,791 / 5,386
hold cells                  2,806 / 2,858       2,567 / 2,603
==========================  ==================  ==================

The setup loss is not on a clock path that the fix touched. The worst path
of the 1.50 GHz grade is now a carry chain in the correction stage of read 2
(``stage3_gain[2]`` into ``stage4_low[13]``), on ``clk_core`` alone, whose
tree is the same to within 1 ps. The clock tree stage's setup repair started
from nearly the same state (4,186 against 4,187 cells resized in its first
pass) and then took another course, with far fewer SLVT swaps. The first
version of the fix, which differed only on the register port's side, ended at
+24.4 ps and +34.9 ps. We read the difference as the spread of the repair,
not as an effect of the clock entry. The worst shift hold of the 1.50 GHz
grade is a held ``cfg_wdata`` input into the register port, as before.

The scan check (125 items), the cell check (4 items) and the shift simulation
through all 16 chains passed in both grades. The router left no violations
and global routing no overflow.

Sign-off
--------

The working checkout at commit 3d124dc built byte for byte the same layouts
(final DEF md5 2bd8a632 for 1.40 GHz and 28280725 for 1.50 GHz), and
``signoff run --record`` then gave SIGNOFF PASS in both grades, 30 checks
passed with the two deliberate faults caught (runs 13 and 14 of the runs
table, recorded in runs/signoff.csv at commit 4d7ad37):

======================  ==================  ==================
figure, sign-off        1.50 GHz            1.40 GHz
======================  ==================  ==================
setup, SS               +24.7 / +15.8       +37.9 / +27.4
hold, FF                +8.2 / +3.9         +3.4 / +6.1
cell area (um2)         9,772.6 / 9,822.8   9,770.0 / 9,712.4
power (mW)              176.9 / 176.8       164.4 / 164.2
======================  ==================  ==================

Before is release 1.1. Both grades still meet every target, but the
1.50 GHz grade lost 8.9 ps of setup and 4.3 ps of hold margin through the
repair's other course, and the 1.40 GHz grade 10.5 ps of setup while it
gained 2.7 ps of hold.

Not run
-------

- The latest sinks are macro clock pins, so the insertion delays rest on the
  macros' typical-only model and are estimates.
- The group muxes stand at y = 89.5 um, at the top of the logic strip, while
  the clock tree stage means to place them near its middle (about 46 um). We
  have not found why. Placing them lower would shorten every clock's entry,
  but it moves every tree, so it is left for a run of its own.
