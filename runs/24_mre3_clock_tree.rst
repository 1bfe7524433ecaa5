Derivative mre3: clock-tree slew at the parameter macros
=======================================================

On release 1.4's layout, two readings of the slew at read 0's parameter macro
clock pin (SS) disagreed. The flow's clock report gave 50.3 ps, while the own
clock check gave 45.9 ps (and 46.2 ps at read 2's). To find out why, we read
that one pin with OpenROAD's timer on the final DEF and changed one input at a
time:

================================================  ========  =================
parasitics read by the timer                      pin (ps)  driver out (ps)
================================================  ========  =================
own check's SPEF (``scripts/extract.tcl``)        45.9      42.8
the same, without the OCV derates                 45.9      42.8
the flow's extraction, written and read back      50.3      42.5
sign-off's slow-corner SPEF (``--only timing``)   51.3      42.8
own SPEF with the kit's via resistance            51.3      42.8
================================================  ========  =================

The library, the corner's derate and the macro's pin capacitance (25 fF in
its typical view) are the same in every row, and the derates do not move a
slew. The cause was the parasitics. The technology LEF gives the cut layers no
resistance. Sign-off sets the kit's via values on the database before it
extracts, and the own extraction did not. Without them, net
``clknet_clkbuf_macro_0`` read 587 ohm in 5 segments instead of about 700 ohm.
Its route climbs from M4 to M7, runs 43 um on M7 and comes back down to the
pin on M4. The flow's extraction splits that wire into 17 segments and reads
1 ps less than sign-off. With the kit's RC file sourced before extraction
(commit 644b269), the own SPEF equals sign-off's slow-corner SPEF line for
line. The own check then failed release 1.4's layout: 52.3 ps at a leaf buffer
input, and 51.3 and 50.9 ps at the parameter macros of reads 0 and 2.

Cause in the layout
-------------------

In the block, the parameter macros sit in the strip. In ``mre3`` they stand
upright (R0) in the macro row, so their clock pin lies 41.4 um up the macro's
west side, where no row can hold a buffer. The sample macros are mirrored, so
their clock pins are at the foot of the channels and read about 28 ps. The
parameter macro's pin capacitance makes up most of the 32 fF load at the end
of roughly 700 ohm of wire. A larger driver only moved the pin from 51.3 ps to
46.0 ps (BUFx24, a what-if in the timer), because the wire stays.

Fix
---

- The parameter macros are now mirrored (MX). Their clock, enable and address
  pins face the strip, and their read data sits 26 to 42 um up. That read
  path had 167 ps of setup slack at least. The south edge moved to 35.880 um
  so that the mirrored pins stay on the M4 tracks. At 35.904 um the router
  found no access point for 225 pins.
- With the macros mirrored and the tree still built to 45 ps, the worst slew
  moved to a tree net: 57.1 ps on an 86 um net from ``clkbuf_5_0_0__08213_``.
  That net feeds two BUFx12f tree buffers and two of the macro trunk buffers,
  which the clock tree stage adds after the builder. A what-if with smaller
  trunk buffers gave 49.4 ps (BUFx8) and 50.3 ps (BUFx4f) on that net. The
  builder's own net was therefore near 50 ps even at a 45 ps target. The
  builder's wire model is M5 alone. On the extracted tree, the via stacks
  bring the clock nets to 44 ohm/um on average. The tree is now built to
  40 ps (``clock_max_slew``), and each trunk buffer is a BUFx8
  (``macro_trunk_buffer``), whose input is 0.82 fF against 2.26 fF.

Before and after
----------------

Slews are the own check's on the own SPEF with via resistance. The flow's
figures are its clock report. Insertion delay and skew are ``clk_core``'s from
the own check. Setup and hold are sign-off's.

=====================================  =============  ==============  =============  ==============
figure                                 release 1.4    MX, 45 ps       MX, 40 ps,     after the ECO
                                                                      BUFx8 trunks   margin (runs/25)
=====================================  =============  ==============  =============  ==============
tree slew SS / TT / FF, own (ps)       52.3 / 45.2 /  57.1 / 52.4 /   46.0 / 41.3 /  45.8 / 41.1 /
                                       42.7           52.2            40.1           40.0
parameter macro pin, own SS (ps)       51.3           28.5            28.6           28.6
tree slew SS, flow's report (ps)       50.3           54.1            43.1           42.9
insertion SS (ps)                      272.5 to       -               301.4 to       301.5 to
                                       301.2                          336.8          336.1
skew SS / TT / FF (ps)                 30.7 / - / -   24.2 (flow)     35.4 / - / -   34.5 / 25.9 /
                                                                                     22.4
setup, sign-off (ps)                   +9.0           +17.5 (flow)    +18.5          +18.5
hold, sign-off (ps)                    +13.3          -               +13.1          +8.7
=====================================  =============  ==============  =============  ==============

The 40 ps tree has one more level at the far end, so insertion rose by about
35 ps. That is still 44 ps inside the 380 ps limit. The latest sink is now a
sample macro's clock pin. Skew stays within the tree's 40 ps share.

Also seen
---------

- Setup at sign-off rose from +9.0 to +18.5 ps with the new tree and
  placement. SLVT rose from 6.6% to 10.0% of cells, against a 25% limit.
- The clock slew check's bad input (a BUFx2 on the leaf of
  ``g_lane[0].reset_lane``) no longer failed, because in the new tree that
  leaf clocks two registers. It now makes the leaf of
  ``g_lane[0].u_lane.stage4_sum[11]``, which clocks 21 registers, a BUFx2.
  That gives 78.7 ps of slew, while insertion (338.8 ps) and skew (37.3 ps)
  stay within their limits.
- Revisions A and B's own clock checks ran with the old extraction. Their
  tree slews were not read again with via resistance, and their layouts
  are unchanged.
