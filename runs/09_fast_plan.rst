Plan for the 1.50 GHz grade
===========================

The 1.50 GHz grade takes the core period from 714 to 666 ps, 48 ps less,
with the same RTL, outline, pins, uncertainty and derates. We wrote this plan
before the first routed run of the grade. It starts from the classes of the
1.40 GHz closure report (runs/07, release 1.0 layout), moved by 48 ps. The
crossings into the core are bounded by one core period, so they shrink too.
The register port keeps its own clock.

================  ============  ============  ==========================================
class             at 714 (ps)   at 666 (ps)   cause
================  ============  ============  ==========================================
correction        27.5          -20.5         ripple of eight majority cells after the
                                              gain product's partial sums, over 26 um
lanes, inside     36.3          -11.7         nine majority cells after four XOR levels
ports             38.1          -9.9          ``mrg_ready``: 285 ps budget, two hold
                                              buffers, then the FIFO fill arithmetic
estimators        39.4          -8.6          sample difference into the error sum
other             55.4          7.4           BIST March element into the row count
macro read        93.6 (est.)   45.6 (est.)   macro clock-to-output across the strip
read word         95.2          47.2          segment start into the correction
into the lanes    117.1         69.1          correction mask into the lane sort
median            135.4         87.4          median into the estimator difference
crossings         243.3         195.3         register port into the sequencer
================  ============  ============  ==========================================

The figures at 714 ps are those of a layout that repair stopped working on
once it met the clock, so they are not what the cells can do. At the clock
tree stage the flow read +18.9 ps at 714 ps. A first trial to the clock tree
stage with only the period changed read +17.4 ps at 666 ps, with 0.3% more
cell area and the same hold cell area (124.6 against 125.9 um2). Repair had
simply stopped earlier at 714 ps.

Levers by class
---------------

- Correction and lanes. Both are carry chains of short wires, so wire length
  is not the lever. Repair's sizing and its SLVT swaps act on the majority
  cells, and SLVT is 5.8% of the cells against the 25% cap. If repair
  stalls, the next step is useful skew: both paths already launch 7 to
  12 ps later than they capture, and a later capture branch for the stage 4
  registers fits inside the 380 ps insertion and 60 ps skew limits.
  Placement of the chain comes last, since the 26 um chain is one slab.
- Ports (``mrg_ready``). The budget is the specification's, so the lever is
  what follows the pin. Hold repair at FF put two buffers between the port
  buffer and the fill arithmetic, which costs setup at SS. Fewer hold buffers
  there (a delay cell on the hold-critical branch only) and SLVT on the fill
  arithmetic come first. Useful skew does not fit, because the port
  registers' skew counts against the port budget.
- Estimators. The sums are already prefix adders (runs/02), so SLVT and
  sizing are the levers.
- Other, macro read and the rest keep 45 ps or more, except the BIST row
  count at 7.4 ps, which repair reaches as it does the others.

Order of the attempts
---------------------

1. The flow as it stands with the period of the grade, so that repair aims
   at 666 ps. Judged at the clock tree stage and at global route, then routed
   only if global route is within a few ps of met.
2. Where a class still misses, the lever above for that class only, judged
   at global route.
3. A third, different lever for a class that attempt 2 left short. Only after
   three attempts recorded here would an RTL change follow.

Hold, port budgets, insertion, skew, tree slew, drop and the scan targets are
held at every attempt. Hold, the shift mode and the register port do not
depend on the core period, and the functional drop grows with the macros'
power at the higher rate.
