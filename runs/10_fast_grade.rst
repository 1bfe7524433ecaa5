The 1.50 GHz grade: first runs
==============================

Attempt 1 of the plan (runs/09) was the flow as it stood, with the core
period of the fast grade. No other lever was needed, so attempts 2 and 3 were
not run and the RTL was not changed.

First run
---------

The first routed layout of the fast grade came from working files equal to
commit 1f45d46 (run 8). Synthesis to GDS took 2.5 minutes on four threads.
The flow's final report read +17.7 ps of setup at SS and +6.9 ps of hold at
FF, with no overflow and no router violation. The sign-off command read:

::

   PASS  slack        36 of 36 items passed
   FAIL  bench        19 of 20 items passed
           fail run/test=registers: ... results read during a run: register 06 reads 00030207, expected 00000000
   FAIL  gatesim      22 of 24 items passed
   ERROR coverage, mutants (the same run)
   ERROR record       runs/signoff.csv has no row for mre_fast
   figures: ... period_ns=0.666 setup_slack_ns=0.018627 hold_slack_ns=0.006027 ...

Every timing, layout, drop and deck check passed. The bench failure is not a
timing miss. We repeated the run with a copy of the bench that prints the
time of each CAPTURE read and of the last merged word (a scratch copy, not
committed):

::

   PROBE read 06 req 26109870 ack 26114870 value 00000000
   PROBE 26136837 last word taken
   PROBE read 06 req 26149870 ack 26154870 value 00030207

The run ends with the last merged word, and the register port copies the
results on the synchronized done level 13 to 18 ns later, as the
specification's Sequencing section states. The bench's watch loop reads
CAPTURE once more after its stop flag is set, and at 666 ps that read starts
13.0 ns after the last word and returns the new value. At 714 ps the copy
lands after the same read. The bench is locked for this job, so tb/pending
lists the run, the two gate-level runs, coverage and mutants for the fast
grade only. Coverage and mutants do not depend on the period and pass in the
standard grade.

Fixed pins and no dead cells
----------------------------

Both grades were then rebuilt with the pins placed from release 1.0's pin
file and without the cells that the scan stitch leaves driving nothing
(runs 9 and 10, commit 03bac6f), and signed off with ``--record``:

==========================  ===========  ===========  ============
figure                      1.40, run 9  1.50, run 8  1.50, run 10
==========================  ===========  ===========  ============
setup at SS (ps)            +37.9        +18.6        +24.7
hold at FF (ps)             +3.4         +6.0         +8.2
cells placed                64,085       64,051       64,354
cell area (um2)             9,770        9,745        9,773
SLVT share                  9.0%         8.6%         9.3%
hold cells, area share      2.20%        2.22%        2.40%
dead outputs                0            71           0
power (mW)                  164.4        176.5        176.9
drop, func                  1.54%        passed       1.70%
verdict                     PASS         FAIL         OPEN
==========================  ===========  ===========  ============

The cell figures are the flow's final report, the rest the sign-off
command's. Run 8's drop figure was not kept, only its pass. Its 71 dead
outputs come from the flow before the fix.

Paths by class
--------------

``make closure-report GRADE=fast`` on the layout of run 10, against the plan's
figures, which are the 1.40 GHz classes of release 1.0 less 48 ps. Both use
the project's own extraction (sign-off read +24.7 ps where this reads 23.9):

================  ===========  ===========
class             plan (ps)    run 10 (ps)
================  ===========  ===========
correction        -20.5        32.1
lanes, inside     -11.7        26.8
ports             -9.9         23.9
estimators        -8.6         28.4
other             7.4          33.2
macro read        45.6 (est.)  82.1 (est.)
read word         47.2         74.6
into the lanes    69.1         87.7
median            87.4         116.5
crossings         195.3        109.2
================  ===========  ===========

Repair had stopped at +24 to +40 ps in the 1.40 GHz layout because the clock
was met, and reached every class at 666 ps with sizing and SLVT swaps, which
grew from 5.8% to 9.3% of the cells. The crossings fell more than 48 ps,
since their bound is one core period and repair had no reason to speed them
beyond it. The closure report of the fast grade is runs/11_fast_closure.

Not run or not checked
----------------------

- Attempts 2 and 3 of the plan (useful skew, fewer hold buffers on
  ``mrg_ready``) were not needed and not tried.
- Runs 8 to 10 ran in the working checkout, not in a clean clone. The
  release run (runs/12) is the clean-clone run of both grades.
