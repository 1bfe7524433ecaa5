Release 1.3: revision B of both grades, make release from a clean clone
=======================================================================

``make release`` and ``make release GRADE=fast`` ran side by side in one
fresh clone of commit 885e827 beside the locked limits, with nothing built,
starting at 10:04 UTC, four flow threads each. Each run built revision A of
its grade from synthesis to GDS, ran revision B's ECO on it, the sign-off
command and every own check on revision B's layout, then the release steps:
the hand-off views of both revisions and their check, revision B's abstract
against revision A's, every own check's bad case, the check that revision
A's layouts are release 1.2's, and last ``signoff run --release`` on revision
B. The 1.40 GHz run also ran the bench at its ten phases on both revisions
with their bad cases, and the 1.50 GHz run compared its revision B abstract
with the 1.40 GHz grade's.

An earlier release run of commit 9148651 stopped in the 1.50 GHz grade's own
shift drop check, whose VCD reader stopped at a real value of the shift
bench (commit 885e827 has the fix and the cause); it was ended and this run
started on the fixed commit.

Revision A
----------

Both grades rebuilt revision A byte for byte: ``make check-revision-a``
passed in each run (final DEF md5 2bd8a632 and 28280725; GDS digests
6d0e2b1a and beef055a with the write dates of the headers read as zero, the
only bytes that differ between two writes of one layout). Its bad case, a
DEF with one line more, failed as it should. Revision A's sign-off verdict
of release 1.2 therefore stands; it was not run again.

Revision B sign-off
-------------------

===================================  =====================================  =====================================
run                                  1.40 GHz (signoff/mre_revb.toml)       1.50 GHz (signoff/mre_fast_revb.toml)
===================================  =====================================  =====================================
``make signoff``                     SIGNOFF PASS, 32 passed                SIGNOFF PASS, 32 passed
``signoff run --release``            SIGNOFF PASS, 32 passed                SIGNOFF PASS, 32 passed
exit of ``make release``             0 after 2:03:43                        0 after 2:04:27
===================================  =====================================  =====================================

Antenna and levels had nothing to judge. The checks include frozen (ports,
pins, pin order, outline, placement against revision A's layout), goals
(among them cells moved 0, cells removed 0, cells added at most 500), the
two deliberate faults of revision B, the counter's crossing entry, and the
record against runs/signoff.csv.

=============================  =====================  =====================
figure (sign-off)              1.40 GHz               1.50 GHz
=============================  =====================  =====================
setup, func, SS                +27.4 ps               +15.8 ps
setup, shift, SS               +795.0 ps              +815.9 ps
hold, func, FF                 +6.1 ps                +8.4 ps
hold, shift, FF                +6.1 ps                +4.3 ps
clock-pin slew, TT             27.0 ps                27.5 ps
static drop, func              1.60 %                 1.71 %
power at the workload          164.3 mW               176.9 mW
cells synthesized (patched)    58,192                 59,694
cells placed                   64,302                 64,773
cell area                      9,747.8 um2            9,858.6 um2
ECO cells added                245                    249
ECO cells resized, moved,      0, 0, 0                0, 0, 0
removed
ECO nets routed again          347                    352
coverage, lines / branches     99.2 / 98.9 %          99.2 / 98.9 %
mutants, all / control         27 of 30, 16 of 20     27 of 30, 16 of 20
bench on the RTL / netlist     20 of 20 / 24 of 24    20 of 20 / 24 of 24
=============================  =====================  =====================

The rtl check notes that 143 (1.40 GHz) and 153 (1.50 GHz) of its 34,327
compare points rest on random cycles; equiv passed.

Own checks
----------

Every own check passed on both revision B layouts, and every one failed on
its bad input. From the own checks:

=============================  =====================  =====================
figure (own)                   1.40 GHz               1.50 GHz
=============================  =====================  =====================
clk_core, SS func              288.9 to 319.9 ps      296.2 to 325.6 ps
clk_scan0, SS shift            305.4 to 334.9 ps      314.7 to 344.3 ps
clk_core, FF func              176.2 to 195.2 ps      181.4 to 198.1 ps
largest skew                   31.0 ps                29.6 ps
largest tree slew              41.8 ps                43.2 ps
SLVT share                     8.4 %                  4.8 %
hold buffers                   2.27 % of cell area    2.55 % of cell area
shift drop, VDD / VSS          0.25 / 0.24 %          0.22 / 0.21 %
pass-2 latency                 16 cycles              16 cycles
scan check                     125 passed             125 passed
shift simulation               16 passed              16 passed
BIST on the netlist            4 passed               4 passed
cell outputs driving nothing   0                      0
=============================  =====================  =====================

The bench at ten pairs of period and offset passed 121 items on revision A's
RTL and 121 on revision B's patched RTL (its own pair file), the registers run
ending in every eighth of the clk_cfg cycle; both bad cases failed. The
hand-off views of both revisions passed their checks; revision B's abstract
equals revision A's in each grade (10 items), and the 1.50 GHz grade's
revision B abstract equals the 1.40 GHz grade's.

Not run
-------

Revision A's sign-off (its layouts are release 1.2's), a chip-level LVS with
the macros filled in, the hand-off models against the flat netlist at TT and
FF, the closure report of revision B, and the equivalence job's seeded
faults.
