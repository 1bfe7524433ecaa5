Release 1.1: make release for both grades from a clean clone
============================================================

``make release`` and then ``make release GRADE=fast`` ran in one fresh clone
of commit 0249ada beside the locked limits, with nothing built. The fast
grade's run started once the standard grade's sign-off command had finished,
because its hand-off check compares its abstract with the standard grade's.
Each run built the grade from synthesis to GDS (no ECO was needed), ran the
sign-off command, the own checks, the floorplan check and the early
sign-off, the hand-off views and their check, the drop maps, the closure
report, every own check's bad case, and last ``signoff run --release``.

The standard grade's run ended with exit 0. The fast grade's run stopped
with exit 2 at its hand-off check (below). We then ran its remaining steps by
hand in the same clone on the same build: the drop maps, the closure report,
every bad case, and ``signoff run signoff/mre_fast.toml --release``.

Both routed layouts are byte for byte those of runs 9 and 10 (final DEF md5
eac48800 for 1.40 GHz and a3c7ffab for 1.50 GHz), so the figures of runs/10 and runs/11 stand for the release.

A first attempt failed
----------------------

The same release in a clean clone of commit 27a2cd8 passed ``make signoff``
for the standard grade (SIGNOFF PASS, 30 checks) and then failed its
hand-off check:

::

   FAIL  func at SS: no model slack more than 5.0 ps better than flat (42 over: {cfg_wdata[31] input_setup} ...)
     cfg_wdata[31]    input_setup   flat   -2749.4  model         -  +1000000000.0

The 21 unread inputs ``cfg_wdata[31:11]`` have lost their port buffers, so
no path starts at them and the timing model has no arc for them. The check
compared the timer's slack at the bare pin of the flat netlist with the
model's none. Commit 0249ada treats a port without a timed path as
unconstrained on both sides. On the views of that run the model check then
passed, with 1.3 ps of optimism at most. The fast grade's run of that
attempt was stopped.

Sign-off
--------

===================================  ===============================  ===============================
run                                  1.40 GHz (signoff/mre.toml)      1.50 GHz (signoff/mre_fast.toml)
===================================  ===============================  ===============================
``make signoff``                     SIGNOFF PASS, 30 passed          SIGNOFF OPEN, 26 passed, open:
                                                                      bench, coverage, mutants, gatesim
``signoff run --release``            SIGNOFF PASS, 30 passed                         SIGNOFF FAIL, 26 passed
===================================  ===============================  ===============================

Every check of the fast grade passed but the four that the bench run
test=registers stops, which tb/pending lists (runs/10):

::

   OPEN  bench        19 of 20 items passed
           fail run/test=registers: ... register 06 reads 00030207, expected 00000000 (mask 00031f1f)
   OPEN  gatesim      22 of 24 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN mre_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

The release bars of the fast grade failed the same four checks, since they
allow nothing open:

::

   SIGNOFF FAIL mre_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

The figures of both runs equal those recorded by runs 9 and 10: setup
+37.9 ps and +24.7 ps at SS, hold +3.4 ps and +8.2 ps at FF, power 164.4 and
176.9 mW, functional drop 1.54% and 1.70%.

Own checks
----------

All ten own checks passed on both grades. The lines that carry a target:

::

   1.40 GHz
   PASS  func SS clk_core: insertion 289.3 to 321.2 ps (limit 380)
   PASS  func SS clk_core: skew 32.0 ps (limit 60)
   PASS  func SS clk_core: slowest tree slew 39.8 ps at clkbuf_leaf_37__011763_/A (buffer), limit 50
   PASS  shift SS clk_scan0: insertion 340.3 to 371.9 ps (limit 380)
   PASS  SLVT cells: 5791, 9.04 % of standard cells (limit 25 %)
   PASS  hold buffers: 2699, 225.8 um2, 2.31 % of cell area (limit 7 %)
   PASS  cell outputs that drive nothing: 0
   PASS  VSS: worst static drop 1.90 mV, 0.27 % of 0.70 V (limit 2.4 %) over 200197 pins
   PASS  pass-2 latency 16 cycles, read address at edge 6325, mrg_valid at edge 6341 (limit 18)

   1.50 GHz
   PASS  func SS clk_core: insertion 296.2 to 325.3 ps (limit 380)
   PASS  shift SS clk_scan0: insertion 343.6 to 379.6 ps (limit 380)
   PASS  shift SS clk_scan0: skew 36.1 ps (limit 60), earliest at scan_lockup_0/CLK
   PASS  func SS clk_core: slowest tree slew 43.0 ps at clkbuf_macro_15/A (buffer), limit 50
   PASS  SLVT cells: 5982, 9.30 % of standard cells (limit 25 %)
   PASS  hold buffers: 2831, 236.5 um2, 2.42 % of cell area (limit 7 %)
   PASS  cell outputs that drive nothing: 0
   PASS  VDD: worst static drop 1.52 mV, 0.22 % of 0.70 V (limit 2.4 %) over 196450 pins
   PASS  pass-2 latency 16 cycles, read address at edge 6325, mrg_valid at edge 6341 (limit 18)

The fast grade's clk_scan0 reaches the parameter macro of read 0 at
379.6 ps, 0.4 ps inside the 380 ps. Every bad case failed as it should in
the standard grade's run, and in the fast grade's steps run by hand
(16 bad cases in each).

Shift simulation and BIST
-------------------------

Random data shifted through all 16 chains of each grade's final netlist, each
group on its own clock with the 2 ns stagger, and came out of each
``scan_out`` as shifted in. The chain lengths are the same in both grades (groups
-0.3, +3.4, -2.5 and -0.6% from a quarter; 686, 712 or 711, 672 or 671, and
685 or 684 flops). BIST on each final netlist passed with BIST_FAIL 0 after
14.7 us in the own bench, which runs at 714 ps in both. That is about
20,600 core cycles, about 13.7 us at 666 ps.

Hand-off
--------

The standard grade's hand-off check passed 68 items in 14 sessions. The
fast grade's views passed every item but one:

::

   FAIL  shift at SS: no hand-off slack more than 5.0 ps better than committed (109 over: ...)
   cfg_ack    output_setup     6692.4    6699.9        7.5        7.6        7.6
   cfg_addr   input_hold         55.4      60.8        5.4        5.4        5.4

Every held port of the stand-alone shift SDC at SS lies 5.4 to 7.6 ps from
the committed constraints, one way for setup and the other for hold, so the
port delays of that file rest on a clk_scan0 arrival about 7.6 ps from the
one that the committed constraints take. The committed constraints take the
register nearest the mean arrival as their reference, and the hand-off
writer takes the mean itself. In the standard grade the two agree within
2.6 ps. We have not found why they part in the fast grade's shift mode. The
functional SDCs and all other modes and corners agree within the bar. This
is open, and the fast grade's shift SDC at SS should not be used until it is
mended.

The comparison of the two grades' abstracts passed every item: outline
388.152 x 259.470 um, 209 signal pins with the same direction, use, layers
and rectangles, VDD and VSS with the same shapes, and the same 13
obstruction shapes.

Not run
-------

- A chip-level LVS of ``mre_lvs.v`` against a GDS with the macros filled
  in, and the hand-off models against the flat netlist at TT and FF.
- The equivalence job's seeded faults, which ran once for release 1.0.
