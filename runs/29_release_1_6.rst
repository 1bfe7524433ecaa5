Release 1.6: mre3's base with spare cells, and revision C
=========================================================

We ran ``make release READS=3`` in one clean clone of commit 8e0dd25 with
build/ empty, at four flow threads. It built ``mre3``'s base with spare
cells through its timing ECO stage and signed it off with its own checks,
then made revision C by the metal-only ECO on that base and signed it off
with its own checks. It then ran the release steps of both and their release
bars. Beside it, the four released layouts of ``mre`` were rebuilt and read
by the own clock check.

Verdicts
--------

=========================  ==========================  ==========================
design                     ``make signoff READS=3``    ``signoff run --release``
=========================  ==========================  ==========================
``mre3``, base             SIGNOFF PASS, 31 passed                SIGNOFF PASS, 31 passed
``mre3_revc``              SIGNOFF PASS, 32 passed                SIGNOFF PASS, 32 passed
=========================  ==========================  ==========================

``make release READS=3`` exited 0 after 3:11:59. The base's final DEF
(md5 6b1a4cd9475a902c76ae5f8a1fe79962) is the layout of runs 32 and 34, and
revision C's (md5 543b452022936e0d84636e5aa73263f7) that of runs 33 and 35, whose figures
runs/signoff.csv holds. The record check passed against both.

Released layouts
----------------

Revisions A and B of both grades were rebuilt from files that release 1.6
leaves as they are. Each final DEF and GDS equals release 1.3's (8 of 8,
``scripts/layout_digest.py`` against ``views/released_layouts.digests``), so
their verdicts stand and their sign-off was not run again. The own clock
check, now with the extraction's via resistance, read every corner and mode
of each (84 items each, none failed):

==================  ===========  ==============  ============  ===============
layout              tree slew    insertion, SS   skew, SS      insertion, FF
                    (slowest)    func / shift    func / shift  func
==================  ===========  ==============  ============  ===============
A, 1.40 GHz         45.2 ps      329.9 / 345.7   32.4 / 31.7   205.1 ps
A, 1.50 GHz         46.9 ps      333.8 / 354.2   29.5 / 32.4   208.7 ps
B, 1.40 GHz         45.2 ps      329.8 / 345.6   32.3 / 31.5   205.1 ps
B, 1.50 GHz         46.9 ps      333.9 / 355.2   29.1 / 32.3   208.7 ps
==================  ===========  ==============  ============  ===============

Release 1.3 read 41.8 and 43.2 ps of tree slew on revision B without via
resistance. Every reading stays under the 50 ps limit.

Base and revision C
-------------------

Both layouts are those of runs/27 and runs/28, so the figures there stand:
the base at +26.5 ps of setup (func SS) and +7.8 ps of hold (FF), 45,142
placed cells with 480 spares, tree slew 40.4 ps (own) and 38.2 ps (the
flow's report), insertion delay at most 343.5 ps, skew 34.2 ps (func) and
36.2 ps (shift), 3.56% hold buffers and 9.94% SLVT cells, static drop 1.74%
in func (est.) and 0.30% in shift. Revision C has the same setup, hold,
cells and drop, 0 cells added, removed, moved or resized, and 49 nets routed
again by sign-off's count against the ECO's 50.

The release steps passed on both: the floorplan check (74 items, with
clusters 09 and 30 at 12.8 and 18.8 um from the register port) and its two
bad cases, the early sign-off of the base, the hand-off views of the base
and their check, the closure report, the routed-flow gate of both and its
bad case, the equivalence proof of revision C's netlist against its RTL
(EQUIVALENT), the bench at ten pairs of period and offset on each RTL (121
passed each, every eighth of the ``clk_cfg`` cycle reached), and every own
check's bad case on both layouts, each of which failed as it must.

What was not run
----------------

- Hand-off views of revision C; the release builds the base's.
- Chip-level LVS with the macros filled in, the hand-off models against the
  flat netlist at TT and FF, and the equivalence job's seeded faults on
  ``mre3``, as in release 1.5.
- The sign-off of revisions A and B: their layouts are release 1.3's, byte
  for byte.
