Low-power layout: the levers, one run each
==========================================

We built the level ``mre_low_power`` from synthesis with
``make LEVEL=mre_low_power layout`` at four flow threads, and judged each
lever on sign-off's power check (``--only power``), its slack, electrical
and clocks groups (``--only slack,electrical,clocks``) and the own clock
check. The runs were made in the working checkout between commits d41a4c1
and d5957e3, each with the level's RTL and flow patch as they stood at that
run, and the release run (runs/33) built the last of them again from
d5957e3. The cells' power is sign-off's ``power_mw - macro_power_mw``.
Revision B's released layout gives 36.70 mW, and the goal is 33.0 mW.

Group muxes in the middle of the strip
--------------------------------------

Revision B's clock tree stage looks for the top of the logic strip among
macros whose south edge lies above the core's centre (129.7 um). The sample
row's south edge is at 91.76 um, so no macro qualifies, the strip top stays
at the core's top, and the muxes are set at its middle, inside the macro
row. The legalizer then drops them to the first row under the macros' 2 um
halo. The level's flow patch takes the derivative's query, the lowest south
edge of the macros on the north edge. On the same placement:

=================================  ==============  ===============================
clock tree script                  strip top       group and register muxes
=================================  ==============  ===============================
revisions A and B                  core top        x 192.7 to 194.9, y 89.37 um
level                              91.76 um        x 192.6 to 194.9, y 46.17 um
                                                   (group 2 at 46.44 um)
=================================  ==============  ===============================

The level's muxes stand at the middle of the 1.08 to 91.76 um strip.
Revisions A and B keep the shared script and their trees.

Runs
----

- **baseline**: revision B's RTL without the level's patch, the level's flow
  with the muxes moved and the tree built to 45 ps at SS.
- **gated**: the level's RTL patch, 39 register clock gates, each moved to
  the centre of its flops before the tree is built.
- **buffers**: the tree builder may also use BUFx8, BUFx6f and BUFx4f beside
  BUFx12f, and sizes each buffer by its load.
- **trunk**: the macros' trunk buffers become BUFx8, as in ``mre3``, since
  they load nets that the builder sized without them.
- **packed**: the FIFO's entries written as one packed vector (the same
  1,104 flops), flow as in trunk.
- **sized**: packed with the sizing stage after routing
  (``low_power/size.tcl``).

===================================  ========  ======  =======  ======  ======  ======
figure                               baseline  gated   buffers  trunk   packed  sized
===================================  ========  ======  =======  ======  ======  ======
cells' power (mW)                    37.70     33.25   31.77    31.62   31.70   31.41
clock tree (mW)                      9.61      8.32    6.86     6.79    6.83    6.82
sequential (mW)                      15.87     12.45   12.45    12.45   12.44   12.44
combinational (mW)                   12.21     12.48   12.47    12.39   12.43   12.15
tree buffers                         806       872     1,147    1,147   997     997
hold buffers                         2,666     3,372   3,323    3,453   3,586   2,848
setup, func SS (ps)                  +25.0     +30.3   +32.1    +29.2   +29.3   +22.5
hold, func FF (ps)                   +8.4      +3.8    +4.2     +5.5    +7.6    +8.4
hold, shift FF (ps)                  +8.4      +3.8    +4.2     +5.5    +7.6    +7.6
tree slew at SS, own check (ps)      42.8      45.9    48.0     38.3    40.1    40.3
clk_core skew at SS, own check (ps)  31.6      32.0    25.5     32.9    30.3    30.4
cells                                64,622    65,594  65,419   65,825  65,592  64,846
===================================  ========  ======  =======  ======  ======  ======

Sign-off's slack, electrical and clocks groups passed on every run, and the
own clock check passed at every corner and mode.

The baseline is 1.0 mW above revision B's released layout, all of it in the
tree. On the same placement the 45 ps target builds 806 buffers against 692
at 50 ps, every one a BUFx12f or BUFx16f, although a leaf drives about 13
flops. The gates take 3.4 mW off the registers and 1.3 mW off the tree, and
add 0.3 mW of logic, which leaves 0.25 mW above the goal. Buffers sized by
load take another 1.46 mW off the tree. Their slowest pin at SS, 48.0 ps,
was the input of a macro trunk buffer that the script adds after the
builder, and the BUFx8 trunk buffer brings it to 38.3 ps. Each tree step was
accepted on the own clock check at every corner and mode, and the
level's ``layout`` rule now runs that check at SS in both modes and fails
with it. With placement parasitics the check reads far above the routed
tree (84.1 ps of slew on gated's tree), so it cannot judge the clock tree
stage itself.

The packed FIFO changes no flop, and its layout differs from trunk's by the
placement that the new netlist order gives.

The sizing stage recovers power on paths with more than 20 ps of setup
slack (5,767 cells take a smaller drive or LVT) and removes a hold buffer
where every hold path through it keeps 15 ps at SS and FF without it (746 of
3,617). Buffers in front of a macro stay. It saves 0.29 mW: 0.18 mW of
logic for 6.8 ps of setup at SS, and 0.10 mW of hold buffers with no loss at
the worst hold end. Most cells were already at the smallest drive, and the
XOR cells trade less internal power for more input capacitance. We keep the
stage, since it costs no target, and the goal holds by 1.3 mW without it.

What failed on the way
----------------------

- Hold buffers removed at the flow's 10 ps margin lowered the flow's own FF
  hold from 7.4 to 5.3 ps in the session, before any routing.
- With the buffers in front of macros removed as well, func FF hold read
  4.6 ps once routed, at a sample macro's write data pin. That joined net had
  about 10 ps less wire delay at FF than its estimate.
- A hold repair after the removal inserted 1,332 to 3,005 buffers for a few
  ends, so the stage has none.
