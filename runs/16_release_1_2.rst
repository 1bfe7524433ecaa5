Release 1.2: make release for both grades from a clean clone
=============================================================

``make release`` and ``make release GRADE=fast`` ran side by side in one
fresh clone of commit f33871a beside the locked limits, with nothing built,
starting at 04:03 UTC. Each run built the grade from synthesis to GDS (no
ECO was needed), ran the sign-off command, the own checks, the floorplan
check and the early sign-off, the hand-off views and their check, the drop
maps, the closure report, every own check's bad case, and last
``signoff run --release``. The 1.40 GHz run also ran the testbench at its ten
pairs of core period and ``clk_cfg`` offset with its bad case, and the
1.50 GHz run compared its abstract with the 1.40 GHz grade's.

Both routed layouts are byte for byte those of runs 13 and 14 (final DEF md5
2bd8a632 for 1.40 GHz and 28280725 for 1.50 GHz), which recorded
runs/signoff.csv.

Sign-off
--------

===================================  ===============================  ===============================
run                                  1.40 GHz (signoff/mre.toml)      1.50 GHz (signoff/mre_fast.toml)
===================================  ===============================  ===============================
``make signoff``                     SIGNOFF PASS, 31 passed          SIGNOFF PASS, 31 passed
``signoff run --release``            SIGNOFF PASS, 31 passed          SIGNOFF PASS, 31 passed
exit of ``make release``             0 after 1 h 40 min               0 after 1 h 42 min
===================================  ===============================  ===============================

Frozen, antenna and levels had nothing to judge in either grade.

The 31 checks include the two deliberate faults of the testbench
(runs/13), caught in both grades, and the record check against
runs/signoff.csv.

=============================  =====================  =====================
figure (sign-off)              1.40 GHz               1.50 GHz
=============================  =====================  =====================
setup, func, SS                +27.4 ps               +15.8 ps
setup, shift, SS               +804.7 ps              +819.5 ps
hold, func, FF                 +6.1 ps                +8.4 ps
hold, shift, FF                +6.1 ps                +3.9 ps
clock-pin slew, TT             25.4 ps                23.7 ps
static drop, func              1.59 %                 1.71 %
power at the workload          164.2 mW               176.8 mW
cells placed                   64,057                 64,524
cell area                      9,712.4 um2            9,822.8 um2
coverage, lines / branches     99.2 / 98.9 %          99.2 / 98.9 %
mutants, all / control         27 of 30, 16 of 20     27 of 30, 16 of 20
=============================  =====================  =====================

Own checks
----------

Every own check passed in both grades, and every one failed on its bad
input. From the own checks:

=============================  =====================  =====================
figure (own)                   1.40 GHz               1.50 GHz
=============================  =====================  =====================
clk_core, SS func              288.8 to 319.9 ps      295.9 to 325.5 ps
clk_scan0, SS shift            305.3 to 335.0 ps      313.8 to 343.3 ps
clk_core, FF func              176.1 to 195.3 ps      181.3 to 198.0 ps
worst skew                     31.1 ps                29.6 ps
slowest tree slew              41.8 ps                43.2 ps
SLVT share                     8.41 %                 4.85 %
hold buffers                   2.27 % of cell area    2.55 % of cell area
static drop, shift             0.25 %                 0.22 %
=============================  =====================  =====================

The testbench at ten phases passed all 120 runs, with the registers runs'
last merged words in all eight eighths of the ``clk_cfg`` cycle, and its bad
case failed test=registers at 0.726 and 0.800 ns:

::

   PASS  registers runs fall in 8 bins of 0.625 ns of the clk_cfg cycle (0 1 2 3 4 5 6 7)
   120 runs at 10 pairs in 16.7 s, 4 at a time
   121 passed, 0 failed

Hand-off
--------

Every view of both grades passed its check. The stand-alone SDCs lie within
1.6 ps (1.40 GHz) and 1.8 ps (1.50 GHz) of the committed constraints on the
optimistic side, against a bar of 5 ps, with the 1.50 GHz shift SDC at SS,
which failed in release 1.1, at 1.8 ps:

::

   PASS  shift at SS: no hand-off slack more than 5.0 ps better than committed (0 over: )
     scan_in[8]       input_setup   committed    3770.0  hand-off    3771.8  +1.8

The comparison of the two grades' abstracts passed every item.

Not run
-------

- A chip-level LVS of ``mre_lvs.v`` against a GDS with the macros filled
  in, and the hand-off models against the flat netlist at TT and FF.
- The equivalence job's seeded faults, which ran once for release 1.0.
