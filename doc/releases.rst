Multi-read defect repair engine: releases
=========================================

The block ``mre`` has been released in two revisions, A and B, each at two
speed grades (1.40 GHz and 1.50 GHz), revision B at 1.40 GHz also as a
low-power layout, and the three-read derivative ``mre3`` in its own outline
at the 1.40 GHz grade. Every release ran ``make release``
in one clean clone of its commit with nothing built, and its run record is in
runs/. The README gives the current figures, and the known weaknesses
(`weaknesses.rst <weaknesses.rst>`__) list those that still stand, each with
the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 8 10 46 22 14

   * - release
     - commit
     - content
     - signed off
     - record
   * - 1.8
     - eb6fc5e
     - ``mre_low_power``: revision B at 1.40 GHz with register clock gates,
       the group muxes in the middle of the strip, a tree and a sizing stage
       of its own
     - ``mre_low_power``
     - runs/33
   * - 1.7
     - 10df7c6
     - the hand-off of every released design: revision C's views, the models
       at every corner, power by component; revision C's bench extended
     - ``mre3`` and ``mre3_revc``
     - runs/30
   * - 1.6
     - 8e0dd25
     - spare cells in ``mre3``'s base, and revision C of ``mre3`` (CLEAR) as
       a metal-only ECO on it
     - ``mre3`` and ``mre3_revc``
     - runs/29
   * - 1.5
     - daab491
     - ``mre3`` signed off
     - ``mre3``
     - runs/26
   * - 1.4
     - 7fe811a
     - ``mre3`` added
     - no
     - runs/22
   * - 1.3
     - 885e827
     - revision B of both grades, by a functional ECO
     - both grades
     - runs/18
   * - 1.2
     - f33871a
     - revision A of both grades
     - both grades
     - runs/16
   * - 1.1
     - 0249ada
     - the 1.50 GHz grade built beside the 1.40 GHz grade
     - 1.40 GHz only
     - runs/12
   * - 1.0
     - 42ae73b
     - the 1.40 GHz grade
     - yes
     - runs/08

Release 1.8
-----------

Release 1.8 is commit eb6fc5e, with the run record runs/33. It adds the
low-power layout of revision B at 1.40 GHz, ``mre_low_power``, and changes
no RTL, flow script, constraint or limit that an earlier layout is built
from:

- The level's RTL is revision B's with ``low_power/rtl.patch``, 39 register
  clock gates whose enables are the banks' load conditions. An equivalence
  job proves it equal to revision B's RTL register by register, and bound
  assertions check every gated bank over every bench run. Both fail on a
  copy whose cycle count enable leaves out its carry.
- Its flow is the block's with ``low_power/flow.patch``: the group muxes in
  the middle of the strip, a tree built to 45 ps of buffers sized by load,
  each new gate at the centre of its flops, a sizing stage after routing,
  and the own clock check as the last step of the layout.
- Its cells draw 31.41 mW at the workload, against revision B's 36.70 mW and
  the limit of 33.0 mW, and its abstract equals revision B's.
- ``make LEVEL= READS=3 released-layouts-digests`` rebuilds every earlier
  released layout and compares its DEF and GDS with release 1.7's.
- The seeded-fault script's stops have bad cases in CI, and the integration
  notes give the hold margin for a chip that times the block by its models.

==============================  ==========================  =========================  ==========
design                          ``make signoff``            ``signoff run --release``  signed off
==============================  ==========================  =========================  ==========
``mre_low_power``               PASS, 30 passed, record     PASS, 31 passed             yes
earlier released layouts        not run                     not run                    stand
==============================  ==========================  =========================  ==========

Every earlier released layout equals release 1.7's (12 of 12 digests). Not
run for the release: the bench at ten pairs of period and offset on the
level's RTL, the sign-off of the earlier designs, the equivalence job's
seeded faults, and a chip-level LVS with the macros filled in. The 1.50 GHz
grade has no low-power layout.

Release 1.7
-----------

Release 1.7 is commit 10df7c6, with the run record runs/30. It completes the
hand-off of every released design and changes no RTL, no flow script that a
layout is built from, no constraint and no limit:

- Revision C's bench writes a CLEAR at the ``clk_cfg`` edge where a BIST
  ends, with every macro passing and with the sample macros failing, and
  holds it to the interface description's new collisions row. Three planted
  faults fail that check alone, and 13 bad copies of the testbench make the
  bench's own timing checks fail (``make READS=3 revc-test-bench-checks``).
- ``make READS=3 revc-handoff`` builds revision C's hand-off views and
  checks them. Its abstract equals the base's, and ``revc-mask-changes``
  lists the masks that it changes (M1 to M4 and V1 to V3).
- The hand-off check times every model against the flat netlist at SS, TT
  and FF, on revision B's two grades, the base and revision C.
- The integration notes give the power at the workload by component for the
  four designs, from sign-off's power check.
- The equivalence job's seeded faults ran on ``mre3`` and revision C, outside
  the release (the tools notes, section Equivalence).
- The README was cut to the design, its targets and status, and the known
  weaknesses moved to a note of their own (`weaknesses.rst <weaknesses.rst>`__).

==============================  ========================  =========================  ==========
design                          ``make signoff``          ``signoff run --release``  signed off
==============================  ========================  =========================  ==========
``mre3``, base with spares      PASS, 30 passed, record   PASS, 31 passed            yes
``mre3_revc``, revision C       PASS, 31 passed, record   PASS, 32 passed            yes
revisions A and B, both grades  power check only          not run                    stand
==============================  ========================  =========================  ==========

Both final layouts equal release 1.6's (DEF by md5, GDS by the digest that
leaves out the write dates), and revisions A and B were rebuilt byte for
byte (8 of 8). Not run for the release: chip-level LVS with the
macros filled in, the seeded faults on revision B, and the sign-off of
revisions A and B beyond its power check.

Release 1.6
-----------

Release 1.6 is commit 8e0dd25, with the run record runs/29. It does two things
for ``mre3``:

- Its base gains spare cells, about 1% of the cells in clusters of 15 on a
  grid of about 25 um, with at least two clusters within 30 um of the
  register port's status flops and read multiplexer. The base keeps the
  level, locked limits, outline, macro places and pin file of release 1.5,
  and is laid out, closed and signed off again. It supersedes release 1.5's
  layout, which stays buildable from commit daab491.
- Revision C gives COMMAND operation 3 the meaning CLEAR and reads ID as
  0x4D524523 (revision 2). It is made as a metal-only ECO on the base's final
  routed layout, which uses spare gates, adds no cell and changes only signal
  wires and vias on M1 to M4. It signs off as the level ``mre3_revc``.

The specification and the interface description, each in its section
Revision C of mre3, give the plan and the function. The design review added
R31 to R33 for it.

==============================  ================  =========================  ==========
design                          ``make signoff``  ``signoff run --release``  signed off
==============================  ================  =========================  ==========
``mre3``, base with spares      PASS, 31 passed   PASS, 31 passed            yes
``mre3_revc``, revision C       PASS, 32 passed   PASS, 32 passed            yes
revisions A and B, both grades  not run           not run                    stand
==============================  ================  =========================  ==========

=================================================  ======================
figure                                             value
=================================================  ======================
spare clusters and spare cells in the base         32 clusters, 480 cells
nearest clusters to the register port              12.8 and 18.8 um
spare gates that revision C uses                   22, in 5 clusters
base cells that revision C replaces                3 inverters
nets routed again, sign-off's count and the ECO's  49 and 50
=================================================  ======================

Revisions A and B were rebuilt byte for byte (8 of 8 digests), so their
sign-off was not run again; the own clock check, now with via resistance, was
read on all four. Not run for the release: revision C's hand-off views,
chip-level LVS with the macros filled in, the hand-off models against the
flat netlist at TT and FF, and the equivalence job's seeded faults.

Release 1.5
-----------

Release 1.5 is commit daab491 and signs off ``mre3``. In one clean clone
with nothing built, ``make release READS=3`` ran at four flow threads
(runs/26), with the same steps as release 1.4. It built ``mre3`` from
synthesis to GDS with the timing ECO stage, and ran the sign-off command and
every own check on its layout. It then ran the floorplan check, the early
sign-off, the hand-off views and their check, the drop maps, the closure
report, every own check's bad case, the BIST fail map bench on the RTL and on
the final netlist, and the bench at ten phases with its bad case. Last came
``signoff run --release``. Beside these it rebuilt revisions A and B of both
grades and compared them with release 1.3's. The run exited 0 after
1 h 24 min.

==============================  =======================  =========================  =======================================  ===============================
design                          ``make signoff``         ``signoff run --release``  released layouts                         signed off
==============================  =======================  =========================  =======================================  ===============================
``mre3``, signoff/mre3.toml     SIGNOFF PASS, 31 passed  SIGNOFF PASS, 31 passed                                             yes
revisions A and B, both grades  not run                  not run                    DEF and GDS equal release 1.3's, 8 of 8  yes, as released in 1.2 and 1.3
==============================  =======================  =========================  =======================================  ===============================

Every one of the project's own checks passed on ``mre3``'s layout and failed
on its bad input. So did the hand-off check, the floorplan check and the BIST
fail map bench, which now also runs on the final netlist. The final layout is
the one whose figures runs/signoff.csv recorded (``--record``, commit
db67e82). Its DEF md5 is eb1b24a6.

Three changes closed what release 1.4 left open:

- The derivative's testbench copy keeps each command's N within READS. The
  second registers run now asks for N = 3 at three reads, and test=collisions
  still checks that N = 4 is refused. The copy also adds checks: ID against
  0x4D524513, words of read index 3 and 4, and scan clocks running through a
  functional run. The bench fails on each of three faults planted in the
  derivative's RTL: a START with N = 4 that is taken, index 3 and 4 words
  dropped without the flag, and the five-read ID (runs/23).
- The own checks' extraction had left out the kit's via resistance. That is
  why they read 46.2 ps at a parameter macro's clock pin where sign-off's
  extraction gives 51.3 ps. The parameter macros are now mirrored, so their
  clock pins face the strip, and the tree is built to 40 ps. The slowest tree
  slew is now 45.8 ps (runs/24).
- With the block's 10 ps margin, the timing ECO stage inserted about 1,000
  hold buffers on the new tree's layout, mostly for endpoints that were
  already above that margin. Its hold margin is now 5 ps, set from the 4.7 ps
  by which sign-off's extraction can read hold lower than the flow's. It
  inserts 201 buffers, and sign-off's hold is +8.7 ps (runs/25).

In all, release 1.5 closed (runs/23 to runs/26): the registers test within
READS with checks of ID, of read indices 3 and 4 and of scan clocks in a
functional run added, and three faults that fail them; bench, gatesim,
coverage and mutants judged on ``mre3``; the own checks' extraction with the
kit's via resistance; the parameter macros mirrored and the tree built to
40 ps, so that both the own check and the flow's report read under 50 ps at
every corner; the ECO's hold margin set from the extraction difference; the
BIST fail map bench on the final netlist too.

Revisions A and B of both grades stay released. The release rebuilt their
four layouts in the same clone, and each DEF and GDS equals release 1.3's
(``make READS=3 check-released-layouts``, 8 of 8). Their verdicts of
releases 1.2 and 1.3 therefore stand, and their sign-off was not run again.

``mre3``'s figures in release 1.5 come from ``make release READS=3`` in that
clone. "sign-off" is the sign-off command's run on the final layout (SIGNOFF
PASS), and "own" the project's own check of that layout. ``mre3``'s limits
are the block's, with a cell ceiling of 104,000 and its own 3:2 outline at 62%
starting utilization in place of the block's die.

.. list-table::
   :header-rows: 1
   :widths: 30 18 37 15

   * - target
     - limit
     - ``mre3``, 1.40 GHz, release 1.5
     - from
   * - setup at SS, 5% OCV, 21 ps
     - >= 0
     - +18.5 ps (func), +628.5 ps (shift)
     - sign-off
   * - hold at SS and FF, 8 ps
     - >= 0
     - +9.5 ps (func, FF), +8.7 ps (shift, FF)
     - sign-off
   * - port budgets (250 ps sample, 285 ps merged, 2.5 ns register port,
       4 ns scan)
     - met
     - met
     - sign-off
   * - insertion delay of every clock, every corner
     - <= 380 ps
     - 336.1 ps (SS func), 329.9 ps (SS shift, clk_scan3), 204.0 ps (FF
       func); est., the latest sink is a sample macro's clock pin
     - own
   * - clock skew, every corner
     - <= 60 ps
     - 34.5 ps (SS func), 45.6 ps (SS shift, clk_scan0)
     - own
   * - clock-pin slew at TT
     - <= 60 ps
     - 22.5 ps
     - sign-off
   * - clock-tree slew at every tree pin, every corner
     - <= 50 ps
     - 45.8 ps (SS; 42.9 ps in the flow's report)
     - own
   * - SLVT share of cells
     - <= 25%
     - 10.02%
     - own
   * - hold buffers, both modes
     - < 7% of cell area
     - 3.45%
     - own
   * - scan chains
     - 16, groups within 5%, chains of a group within one flop
     - 16; +1.0, -1.1, +1.1, -0.9%; 489 to 490 flops in group 0
     - own
   * - static drop, func workload
     - <= 2.4%
     - 1.86% (est.)
     - sign-off
   * - static drop, shift
     - <= 2.4%
     - 0.31%
     - own
   * - merge latency
     - <= 18 cycles
     - 16 cycles
     - own
   * - sector time
     - <= 12,799 cycles
     - 12,346 cycles (8.81 us)
     - sign-off (bench)
   * - die area
     - 61,940 to 61,955 um2 (goal)
     - 61,947 um2 (304.290 x 203.580 um, 3:2), 61.9% at the floorplan
     - sign-off (goal)
   * - routing layers
     - signals M1-M7, supply M8-M9
     - no signal wire on M8 or M9
     - sign-off
   * - DRC, LVS, router
     - clean
     - 0 violations
     - sign-off
   * - cell outputs that drive nothing
     - none
     - 0
     - own
   * - testbench, 12 runs
     - pass
     - 12 of 12 on the RTL and both netlists
     - sign-off
   * - testbench at ten pairs of core period and clk_cfg offset
     - pass
     - 120 of 120 runs, and all eight eighths reached
     - own (``make bench-phases``)
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 98.9% branches
     - sign-off
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 17 of 20
     - sign-off
   * - cells
     - about 80,000 (ceiling 104,000)
     - 38,766 synthesized, 44,296 placed
     - sign-off
   * - power at the workload
     -
     - 103.0 mW, of which 76.5 mW macros (est.)
     - sign-off
   * - ECO
     -
     - no functional ECO. The timing ECO stage after routing routed 423 nets
       again and needed no setup repair. Hold went from +2.8 to +8.6 ps in
       its own timing at FF (+10.8 ps in the flow's final report), with 201
       hold buffers at a 5 ps margin.
     - the ECO's log (runs/25)

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - deliverable
     - where
     - from
   * - GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and
       LVS netlists, SPEF, stand-alone SDC per mode and corner, each naming
       the cell ``mre3``
     - build/mre3/handoff/
     - ``make release READS=3`` (``make READS=3 handoff``), checked by
       ``make READS=3 check-handoff``, 78 of 78
   * - pin places
     - ``views/mre3.pins``
     - the first routed layout of release 1.4, ``make READS=3 pin-places``
   * - scan chain description
     - ``views/mre3.scan_chains.txt``
     - the placement stage; sign-off's rebuilt check holds the copy equal
   * - bump feed points
     - ``signoff/mre3.bumps.toml``
     - the floorplan, ``make READS=3 bumps``
   * - integration notes
     - doc/integration.rst, section Derivative mre3
     - figures from the release run

The parameter macros now stand mirrored, 0.024 um lower (south edge at
35.880 um), so their pins lie at other heights on the same west edge. The
pin places, outline and sample macro places are those of release 1.4.
``doc/layout_mre3.png`` is the routed layout of this release, written by
``make READS=3 doc-image`` on the release build (commit 82a5f52). It shows
the sample macros in a row along the north edge with each parameter macro
within its read's (mirrored, clock pin at its foot), the logic strip under
them, and the merge lanes and output FIFO in the east column.

CI (``.ci/run`` in a clean clone with an empty HOME) carried both grades
through detailed routing, ran revision B's bench and ECO on both grades with
the equivalence proof against the patched RTL, ran the bench of both
revisions at their ten phases, and ran ``mre3``'s bench on its RTL and its
flow through detailed routing and the timing ECO stage with the equivalence
proof. It passed in 24.1 minutes at commit daab491, while the release ran
beside it, and in 19.4 minutes at 2771da9, whose changes after daab491 are
documents and run records.

Not run for the release: a chip-level LVS with the macros filled in, timing
of the hand-off models against the flat netlist at TT and FF (compared at
SS), and the equivalence job's seeded faults on ``mre3``.

Release 1.4
-----------

Release 1.4 is commit 7fe811a and adds ``mre3``, the three-read derivative:
the same design at ``READS`` = 3 with revision B's function, in an outline of
its own (3:2, 9 sample and 3 parameter macros) at the 1.40 GHz grade, built
by ``make READS=3``. Its changes are patches in mre3/ that make applies to
copies after revision B's, so revisions A and B still build as released.

In one clean clone with nothing built, ``make release READS=3`` ran at four
flow threads (runs/22). It built ``mre3`` from synthesis to GDS with the
timing ECO stage, ran the sign-off command and every own check on its layout,
the floorplan check, the early sign-off on its placed layout, the hand-off
views and their check, the drop maps, the closure report, every own check's
bad case, the bench at ten phases on its RTL with its bad case, and last
``signoff run --release``. Beside these it rebuilt revisions A and B of both
grades, two grades side by side, and compared their DEF and GDS with release
1.3's.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 18 12

   * - design
     - ``make signoff``
     - ``signoff run --release``
     - released layouts
     - signed off
   * - ``mre3``, signoff/mre3.toml
     - SIGNOFF OPEN, 27 passed; open: bench, coverage, mutants, gatesim
     - SIGNOFF FAIL, 27 passed; failed: the same four (coverage and mutants
       as ERROR, not measured)
     -
     - no
   * - revisions A and B, both grades
     - not run
     - not run
     - DEF and GDS equal release 1.3's, 8 of 8
     - yes, as released in 1.2 and 1.3

``mre3`` was not signed off, because the registers run of the locked
testbench asked for four reads. Release 1.5 closed that.

An earlier release run of commit 2fc8add stopped in the test of the own
clock slew check. The block's bad input, a leaf buffer made the kit's
weakest, also failed the skew in ``mre3``'s tree. Commit 7fe811a gives
``mre3`` a bad input of its own, and the release ran again from an empty
build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - deliverable
     - where
     - from
   * - GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and
       LVS netlists, SPEF, stand-alone SDC per mode and corner, each naming
       the cell ``mre3``
     - build/mre3/handoff/
     - ``make release READS=3`` (``make READS=3 handoff``), checked by
       ``make READS=3 check-handoff``, 78 of 78
   * - pin places
     - ``views/mre3.pins``
     - the first routed layout, ``make READS=3 pin-places``
   * - scan chain description
     - ``views/mre3.scan_chains.txt``
     - the placement stage; sign-off's rebuilt check holds the copy equal
   * - bump feed points
     - ``signoff/mre3.bumps.toml``
     - the floorplan, ``make READS=3 bumps``
   * - integration notes
     - doc/integration.rst, section Derivative mre3
     - figures from the release run

Release 1.4 closed (runs/19 to runs/22):

- the specification's section Derivative mre3 and the interface's At three
  reads;
- the RTL patch (top ``mre3``, ``READS`` = 3, a scan group table from the
  first synthesis with every group within 1.1% of a quarter);
- the case set at three reads and the testbench patch;
- its own floorplan, judged at the first placement and changed (parameter
  macros within their reads, density 0.60);
- its layout through the timing ECO stage, which repeats byte for byte;
- its sign-off configuration with the locked limits, revision B's two faults
  and the counter's crossing entry;
- every own check and the hand-off views naming ``mre3``;
- the BIST fail map bench;
- ``READS=3`` on the make line, in CI and in the release.

Not run for the release: a chip-level LVS with the macros filled in, timing
of the hand-off models against the flat netlist at TT and FF (compared at
SS), and the equivalence job's seeded faults on ``mre3``. The hand-off views
of an unsigned design are built and checked, and are marked here as not
signed off.

Release 1.3
-----------

Release 1.3 is commit 885e827 and is revision B of both speed grades. It adds
one result register, ERASED (0x07), which counts the erased samples of the
last repaired sector, and the revision field of ID (bits 7:4 = 1), by a
functional ECO on each grade's routed layout of release 1.2, which is
revision A. Revision A's RTL, testbench and flow stay as released, and make
still rebuilds its layouts byte for byte. Revision B's RTL and testbench
changes are patches in eco/, and the ECO is the script
``flow/eco_erased.tcl``.

In one clean clone with nothing built, ``make release`` and
``make release GRADE=fast`` ran side by side at four threads each for the
flow (runs/18). Each built revision A of its grade from synthesis to GDS,
checked that its DEF and GDS are release 1.2's (``make check-revision-a``,
the GDS with its write dates read as zero), ran the ECO of revision B, the
sign-off command and every own check on revision B's layout, the hand-off
views of both revisions and their check, the comparison of revision B's
abstract with revision A's, every own check's bad case, and
``signoff run --release`` on revision B. The 1.40 GHz run also ran the bench
at its ten phases on both revisions with their bad cases, and the 1.50 GHz
run compared its revision B abstract with the 1.40 GHz grade's.

========  ===================================================  ===========================  ====================================  ========
grade     revision A                                           revision B ``make signoff``  revision B ``signoff run --release``  released
========  ===================================================  ===========================  ====================================  ========
1.40 GHz  DEF and GDS equal release 1.2's, 1.2 verdict stands  SIGNOFF PASS, 32 passed      SIGNOFF PASS, 32 passed               yes
1.50 GHz  DEF and GDS equal release 1.2's, 1.2 verdict stands  SIGNOFF PASS, 32 passed      SIGNOFF PASS, 32 passed               yes
========  ===================================================  ===========================  ====================================  ========

Both grades' revision B are signed off. The sign-off runs included the lock,
frozen, goals, faults, crossings and record checks. Every one of the
project's own checks passes on both revision B layouts, and so does every
hand-off view's check. Revision B's abstract equals revision A's in each
grade. tb/pending holds only its locked row again. The 1.40 GHz run ended
with exit 0 after 2:03:43 (h:mm:ss) and the 1.50 GHz run with exit 0 after
2:04:27, side by side on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - deliverable
     - where
     - from
   * - GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and
       LVS netlists, SPEF (maximum and minimum RC), stand-alone SDC per mode
       and corner, of revision B
     - build/mre_revb/handoff/ (1.40 GHz), build/mre_fast_revb/handoff/
       (1.50 GHz)
     - ``make release [GRADE=fast]``, checked as ``make check-handoff``
       checks revision A's
   * - revision B's scan chain descriptions
     - ``views/mre_revb.scan_chains.txt``,
       ``views/mre_fast_revb.scan_chains.txt``
     - the ECO; sign-off's rebuilt check holds each copy equal
   * - revision A's views
     - build/mre/handoff/, build/mre_fast/handoff/
     - ``make handoff [GRADE=fast]``, as in release 1.2
   * - pin places of both grades
     - ``views/mre.pins``
     - release 1.0's layout, ``make pin-places``
   * - integration notes
     - doc/integration.rst, section Revisions
     -

``doc/layout.png`` is the routed layout of the 1.40 GHz grade's revision B,
and ``doc/layout_fast.png`` that of the 1.50 GHz grade's, with the same
outline, macros and pins and a placement of its own.

Release 1.3 closed:

- Revision B in both grades (runs/17): ERASED and ID's revision field in the
  interface and specification; the RTL patch (a counter on the output FIFO's
  ungated clock, its copy in the register port, the read-out); a testbench
  patch written from the interface alone, which checks ERASED in every run
  that checks results, in the end-of-run window, with ``mrg_ready`` low over
  the last words, two STARTs after BIST and both resets, with two deliberate
  faults that fail it; the ECO on each grade's released routed layout with no
  base cell moved, resized or removed, its netlist proved equal to the
  patched RTL; the scan plan of the review (every group-0 chain 690, group 3
  within one flop); revision B's own sign-off configurations with a frozen
  table, the ECO's goals and the counter's crossing entry.
- Revision A is rebuilt byte for byte: the release checks that its DEF and
  GDS are release 1.2's (``make check-revision-a``), and otherwise signs it
  off again.

Not run for the release: revision A's sign-off (its layouts are release
1.2's, so its 1.2 verdict stands), a chip-level LVS with the macros filled
in, timing of the hand-off models against the flat netlist at TT and FF
(compared at SS), the closure report of revision B, and the equivalence
job's seeded faults (run once, recorded in tools/README.rst).

Release 1.2
-----------

Release 1.2 is commit f33871a and is revision A of both speed grades. In one
clean clone with nothing built, ``make release`` and
``make release GRADE=fast`` ran side by side. Each ran the grade's
``make signoff`` (the flow, the sign-off command and the own checks), the
floorplan check, the early sign-off, the hand-off views and their check, the
drop maps, the closure report, every own check's bad case, and
``signoff run --release``. The 1.40 GHz run also ran the bench at its ten
phases with its bad case, and the 1.50 GHz run compared its abstract with the
1.40 GHz grade's (runs/16). That release is now
``make release-revision-a [GRADE=fast]``, since ``make release`` releases
revision B.

================================  =======================  =========================  ========
grade                             ``make signoff``         ``signoff run --release``  released
================================  =======================  =========================  ========
1.40 GHz, signoff/mre.toml        SIGNOFF PASS, 31 passed  SIGNOFF PASS, 31 passed    yes
1.50 GHz, signoff/mre_fast.toml   SIGNOFF PASS, 31 passed  SIGNOFF PASS, 31 passed    yes
================================  =======================  =========================  ========

Both runs ended with exit 0 after 1 h 40 min on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - deliverable
     - where
     - from
   * - GDS, abstract LEF, Liberty (func and shift at SS, TT, FF), timing and
       LVS netlists, SPEF (maximum and minimum RC), stand-alone SDC per mode
       and corner
     - build/mre/handoff/ (1.40 GHz), build/mre_fast/handoff/ (1.50 GHz,
       Liberty at 666 ps)
     - ``make handoff [GRADE=fast]``, checked by
       ``make check-handoff [GRADE=fast]``
   * - pin places of both grades
     - ``views/mre.pins``
     - release 1.0's layout, ``make pin-places``
   * - static drop maps and worst drop per rail, func and shift
     - build/mre*/handoff/ir/
     - sign-off's drop analysis (func) and the own shift drop check (shift),
       ``make handoff-reports``
   * - shift simulation through every chain, memory BIST on the final
       netlist
     - runs/16
     - ``make check-shift-sim``, ``make check-bist-netlist``
   * - scan chain descriptions
     - ``views/mre.scan_chains.txt``, ``views/mre_fast.scan_chains.txt``
     - the placement stage; sign-off's rebuilt check holds each copy equal
   * - constraints of both modes and grades
     - constraints/
     - committed, with stand-alone copies in each hand-off folder
   * - integration notes
     - doc/integration.rst
     - figures from the release run

By release 1.2 the following were closed:

- Specification, interface, reference model and generated cases; RTL of
  every unit at full size; the self-checking testbench of 12 runs; coverage
  and mutants (figures in the README).
- The end of a run in the testbench: every read of a result register is
  judged by the time of its request against the end-of-run copy that the
  interface describes, and test=registers reads every result register back
  to back until DONE. Two deliberate faults fail it, one of which the
  release 1.1 bench missed (runs/13).
- The testbench at ten pairs of core period (0.625 to 0.800 ns) and clk_cfg
  offset (``make bench-phases``), in CI and in the release. It found two more
  bench races, at 0.800 and 0.650 ns, which were mended in the bench, and a
  sweep of 1,296 runs then passed.
- Two speed grades: ``GRADE=fast`` selects the 1.50 GHz grade, and each
  grade's settings file (``flow/grade_standard.tcl``,
  ``flow/grade_fast.tcl``) gives its core period, which the one set of
  constraints reads (the specification, section Speed grades). Each grade
  has its own build folder and sign-off configuration.
- The flow from synthesis to GDS for both grades: fixed floorplan and pins,
  grid with one alternating 50 um bump array, scan swap and stitching (16
  chains), clock tree, routing, GDS. The flow repeats exactly at its fixed
  four threads. No cell output is left driving nothing.
- The scan clocks' entry: ``clk_scan0`` reaches its latest sink 45.0 ps
  (1.40 GHz) and 36.7 ps (1.50 GHz) inside the 380 ps that we hold every
  clock to, after the group-0 mux was moved ahead of the register port's
  split (runs/14).
- The project's own checks on the final layout of each grade, each seen to
  fail on a committed bad input (``make test-own-checks``).
- Equivalence of the routed, scan-stitched netlist with the RTL, scan held
  off, proved in CI for both grades. Sign-off's own equiv and rtl checks
  pass too.
- Hand-off views of either grade and integration notes, each view loaded
  once as an integrator would (``make check-handoff``), and the two grades'
  abstracts compared and found equal (``make check-lef-compare``). The
  stand-alone SDCs take the reference register that sign-off takes
  (runs/15).

Not run for the release: a chip-level LVS of the LVS netlist against a GDS
with the macros filled in, timing of the hand-off models against the flat
netlist at TT and FF (compared at SS), and the equivalence job's seeded
faults (run once, recorded in tools/README.rst).

Release 1.1
-----------

Release 1.1 is commit 0249ada (runs/12) and signed off the 1.40 GHz grade
only. The same clone also built the 1.50 GHz grade, whose sign-off stayed
open on bench, coverage, mutants and gatesim (SIGNOFF OPEN, 26 passed).

Release 1.0
-----------

Release 1.0 is commit 42ae73b (runs/08): the 1.40 GHz grade, signed off with
SIGNOFF PASS, 30 passed. Its pins came from the pin placer, and every later
release keeps their places.
