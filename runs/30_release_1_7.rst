Release 1.7: hand-off of every released design
==============================================

We ran ``make release READS=3`` in one clean clone of commit 10df7c6 with
build/ empty, at four flow threads. It built ``mre3``'s base through its
timing ECO stage and signed it off with ``--record``, then made revision C by
the metal-only ECO on that base and signed it off in the same way. Both ran
their own checks. The release steps followed: the floorplan check, the early
sign-off, the base's hand-off views and their check, the closure report,
every own check's bad case, the bench at ten pairs of period and offset on
both RTLs, revision C's equivalence proof, its bad bench cases, its
hand-off views and their check, and the list of the masks it changes. Last
came the release bars of the base and of revision C, side by side. Beside
all this, the four released layouts of ``mre`` were rebuilt, read by the own
clock check, given their hand-off views with the check at every corner, and
read by sign-off's power check.

Verdicts
--------

=========================  ==========================  ==========================
design                     ``make signoff READS=3``    ``signoff run --release``
=========================  ==========================  ==========================
``mre3``, base             SIGNOFF PASS, 30 passed     SIGNOFF PASS, 31 passed
``mre3_revc``              SIGNOFF PASS, 31 passed     SIGNOFF PASS, 32 passed
=========================  ==========================  ==========================

The ``make signoff`` runs recorded their figures (``--record``), so the
record check had nothing to compare there. The figures they wrote equal
those in runs/signoff.csv, which did not change. ``make release READS=3``
exited 0 after 2 h 50 min 31 s.

The base's final DEF (md5 6b1a4cd9475a902c76ae5f8a1fe79962) and revision
C's (md5 543b452022936e0d84636e5aa73263f7) equal release 1.6's. So do their
GDS files by the digest of ``scripts/layout_digest.py``, which reads the
write dates as zero (c498b0831cfb678b6529c85e646b473b and
768e5e9b9124d15e4e7d23703d3c134f), compared after the run with the build
of the release 1.6 run. Every layout figure of runs/27 and runs/28
therefore stands. Revision C's sign-off
caught all 11 of its planted faults, the three new ones among them, and
ran the bench (20 of 20 items), gate simulation (24 of 24), coverage
(99.2% of lines, 98.9% of branches) and mutants (29 of 30, 17 of 20 in
control) as in release 1.6.

The last lines of revision C's release bars (build/release_bars/mre3_revc.log):

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 181 s
   PASS  bench        20 of 20 items passed, 536 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1482 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       11 of 11 items passed, 381 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mre3_revc: 32 passed; not applicable: antenna, levels

Released layouts
----------------

Revisions A and B of both grades were rebuilt from files that this release
leaves as they are. Each final DEF and GDS equals release 1.3's (8 of 8).
Their sign-off was not run again, apart from its power check.

Revision C's bench
------------------

The bench now writes a CLEAR at the ``clk_cfg`` edge where a BIST sets DONE,
with every macro passing (test=bist) and with the nine sample macros failing
on the macro model's upset row (test=upset). Two reading trials find that
edge, and the third writes the CLEAR there. The interface description's new
collisions row gives the outcome, and each case held to it. Three planted
faults fail this check alone:

=====================================  ============================================  ==========
fault                                  change in the register port                   caught by
=====================================  ============================================  ==========
mre3_revc_clear_wins_bist_pass         the CLEAR clears BIST_PASS as the BIST ends   test=bist
mre3_revc_clear_passes_failing_bist    such a CLEAR sets BIST_PASS despite a fail    test=upset
mre3_revc_clear_drops_bist_copy        such a CLEAR blocks the BIST_FAIL copy        test=upset
=====================================  ============================================  ==========

``make READS=3 revc-test-bench-checks`` ran 13 bad copies of the testbench,
and each failed the check it aims at, for example:

.. code-block:: text

   PASS  late_access: ... an access meant for clk_cfg edge 7112 is late, at edge 7114 at the earliest
   PASS  request_edge: ... CLEAR: request seen at clk_cfg edge 7113, meant for edge 7112
   PASS  abort_trials_disagree: ... the reading trials disagree, flag first seen at write + 10 and write + 13
   PASS  clear_reset_command: ... smp_ready fell, so the core took a command
   PASS  clear_reset_threshold: ... THRESHOLD reads 00000123 after the reset

Hand-off views
--------------

The hand-off check now times each mode's model against the flat netlist at
SS, TT and FF. It passed 90 of 90 items in 18 sessions on each of revision
B's two grades, the base and revision C, and failed on its bad input on the
base and on revision C. No model was more than 5 ps optimistic anywhere:

==============================  ================  =================
design                          most pessimistic  most optimistic
==============================  ================  =================
``mre`` B, 1.40 GHz             -14.4 ps, SS      +1.3 ps, SS
``mre`` B, 1.50 GHz             -12.2 ps, SS      +1.9 ps, SS
``mre3`` base                   -10.8 ps, SS      +1.5 ps, SS
``mre3_revc``                   -14.1 ps, SS      +3.3 ps, SS
==============================  ================  =================

The integration notes, section Models against the flat netlist, give every
corner and mode. Revision C's views are the base's set, and its abstract
equals the base's byte for byte (the LEF comparison passed 10 of 10). The
mask list of revision C, against the base's final layout:

.. code-block:: text

   PASS  components of the two layouts are the same (104869 lines)
   PASS  specialnets of the two layouts are the same (64659 lines)
   layer  kind     added  removed
   M1     via         88       69
   V1     via         88       69
   M2     wire       167      136
   M2     patch       27        3
   M2     via        257      158
   V2     via        169       89
   M3     wire       177       89
   M3     patch        6        3
   M3     via        283      105
   V3     via        114       16
   M4     wire        60        9
   M4     patch        1        0
   M4     via        114       16
   PASS  every changed layer is one of M1 M2 M3 M4 V1 V2 V3

Its bad case, one M5 segment moved, failed as it must.

Power by component
------------------

==========================  ===========  ===========  ===========  =============
mW                          ``mre`` B,   ``mre`` B,   ``mre3``     ``mre3_revc``
                            1.40 GHz     1.50 GHz     base
==========================  ===========  ===========  ===========  =============
total                       164.31       176.87       103.43       103.43
internal                    99.29        106.82       62.80        62.80
switching                   13.30        14.75        9.57         9.57
leakage                     2.72         2.70         1.66         1.66
clock tree                  8.54         9.88         7.23         7.23
sequential                  15.87        17.03        11.34        11.34
combinational               12.30        13.25        8.34         8.34
macros (est.)               127.61       136.71       76.52        76.52
workload, ns                4,385        4,090        4,385        4,385
energy, nJ                  720.5        723.4        453.5        453.5
==========================  ===========  ===========  ===========  =============

Revision B's figures come from ``signoff run --only power`` on each grade's
rebuilt layout, and the others from the ``make signoff`` runs above.

Run beside the release
----------------------

CI (``.ci/run`` on a clean clone of 10df7c6 with an empty HOME) passed in
36 min 7 s while the release ran, and again at ae60844, which adds this
record's figures to the documents, in 22 min 25 s. The seeded faults of the equivalence job
ran once on the release 1.6 layouts, outside the release (the tools notes,
section Equivalence): on ``mre3`` one of four faults gave a trace and three
ended undecided, and on revision C two of three gave a trace and one ended
undecided. Every one failed the job.

What was not run
----------------

- Chip-level LVS with the macros filled in.
- The seeded faults on revision B, and the sign-off of revisions A and B
  beyond its power check: their layouts are release 1.3's, byte for byte.
- A remedy for the models' optimism on hold, up to 3.3 ps. After the run we
  traced it to the place-and-route timer, which writes the models and
  calculates some nets' delays differently from OpenROAD's timer that times
  the flat netlist (the integration notes, section Models against the flat
  netlist). A model written by OpenROAD from the final DEF, tried once, was
  more than 20 ps optimistic at most ports.
