Multi-read defect repair engine: integration notes
==================================================

The block ``mre`` repairs failed sectors in one read channel of the
hard-disk controller, and the chip holds one instance per channel. Rereads of
a sector enter from the front end on the west edge, the merged stream leaves
for the detector on the east edge, and software reaches the block through a
register port on the south edge. It is one flat hard macro in ASAP7 with 20
SRAM macros, a single 0.7 V supply fed from bumps on M9, a core clock of
1.40 GHz or 1.50 GHz by speed grade, a 200 MHz register port clock and four
staggered shift clocks. What it does at its ports and registers is given in
the interface description. The block has two revisions, A (release 1.2) and
B (release 1.3), with the same ports, pins and outline (see `Revisions`_).
The three-read derivative ``mre3`` is a block of its own, with its own
outline and pins (see `Derivative mre3`_). From release 1.6 its base holds
spare cells, and its revision C is a change in metal on that base (see
`Spare cells and revision C of mre3`_).

The figures below are revision A's. They come from release 1.2, commit
f33871a (runs/16), which ran revision A's release for the 1.40 GHz grade and
for the 1.50 GHz grade in one clean clone. That release is now
``make release-revision-a [GRADE=fast]``, since ``make release`` releases
revision B. The figures are the 1.40 GHz grade's unless they name the grade,
and `Speed grades`_ sets the two side by side.

Each table names its source, which is the sign-off command's run in the
release run, the project's own checks on the same layout
(``make own-checks``), or the closure report (``make closure-report``).

Every level was then laid out again from the RTL with the core reset mend
(the interface description, section STATUS) and signed off once more
(runs/35), with new hand-off views (`Hand-off files`_). The README gives
each level's figures from those runs. A figure below that names an earlier
release comes from that release's layout and was not measured again, apart
from the hand-off views' figures, which are the new layouts'.

Speed grades
------------

The block comes in two speed grades, which differ only in the core clock.
The 1.40 GHz grade, the one released as 1.0, runs ``clk_core`` at 714 ps,
and the 1.50 GHz grade (``GRADE=fast``) runs it at 666 ps. Both are built
from the same RTL into the same outline, macro places and pin places, with
the same constraints, flow settings and targets apart from the period
(specification, section Speed grades). Each grade has a layout of its own,
so its clock trees, port timing, power and drop are its own too.

The abstract is common to both. Each grade places its 209 signal pins from
``views/mre.pins``, so the chip can reserve one place and one set of wires
for either grade. In the release run ``make check-lef-compare``, a release
step of the 1.50 GHz grade, found its LEF equal to the 1.40 GHz grade's in
outline, pins, obstructions and supply pins. The chip must build the clock
for the grade that it places, since the insertion delay and the mean
arrival at the block's registers (see `Clocks`_) differ between the grades
and the port budgets count from that mean arrival.

The grades side by side: insertion delay from the grade's own clock check
(earliest to latest sink), power and functional drop from its sign-off run,
and shift drop from its own shift drop check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.40 GHz
     - 1.50 GHz
   * - core period
     - 714 ps
     - 666 ps
   * - ``clk_core`` insertion, SS (ps)
     - 288.8 to 319.9
     - 295.9 to 325.5
   * - ``clk_core`` insertion, TT (ps)
     - 217.2 to 240.4
     - 222.5 to 243.4
   * - ``clk_core`` insertion, FF (ps)
     - 176.1 to 195.3
     - 181.3 to 198.0
   * - ``clk_cfg`` insertion, SS (ps)
     - 234.3 to 246.0
     - 234.1 to 246.3
   * - ``clk_cfg`` insertion, TT (ps)
     - 179.5 to 188.3
     - 177.5 to 188.3
   * - ``clk_cfg`` insertion, FF (ps)
     - 148.3 to 155.7
     - 145.7 to 155.9
   * - ``clk_scan0`` insertion in shift, SS (ps)
     - 305.3 to 335.0
     - 313.8 to 343.3
   * - power at the workload
     - 164.2 mW
     - 176.8 mW
   * - macros' share
     - 127.6 mW (78%)
     - 136.7 mW (77%)
   * - functional drop, worst rail
     - VDD 11.2 mV (1.60%)
     - VDD 12.0 mV (1.71%)
   * - shift drop, worst rail
     - VDD 1.74 mV (0.25%)
     - VDD 1.54 mV (0.22%)

Port budget use at SS, from each grade's closure report (in ps, worst bit of
each group, as in `Port budgets`_). The budgets are the same in both grades,
so at 666 ps the block keeps less setup slack on the ``clk_core`` ports.

=======================  ======  ============  =========  ============  =========
ports                    budget  uses,         uses,      slack,        slack,
                                 1.40 GHz      1.50 GHz   1.40 GHz      1.50 GHz
=======================  ======  ============  =========  ============  =========
sample inputs               250         291.9      298.9         172.1      117.1
``smp_ready``               250         302.8      310.7         161.2      105.3
``mrg_ready``               285         366.6      360.2          62.4       20.8
merged outputs              285         286.0      288.4         143.0       92.6
register port inputs      2,500         525.6      571.9       1,974.4    1,928.1
register port outputs     2,500         313.3      308.9       2,186.7    2,191.1
``scan_in`` (shift)       4,000         251.0      248.3       3,749.0    3,751.7
``scan_out`` (shift)      4,000         358.0      348.6       3,642.0    3,651.4
=======================  ======  ============  =========  ============  =========

Cycle counts, latencies and reset lengths are the same in both grades. Times
given elsewhere in these notes are those of the 1.40 GHz grade. At 666 ps a
sector takes 8.22 us.

The hand-off views of the 1.50 GHz grade are in ``build/mre_fast/handoff/``
under the same names, with the Liberty models and the stand-alone SDCs timed
at 666 ps. Its scan chain description, ``mre_fast.scan_chains.txt``, has the
same chains and lengths as the 1.40 GHz grade's, with its own order of
flops.

Revision A is signed off in both grades, and ``tb/pending`` lists nothing
for either. In the release run its sign-off (then ``make signoff``, now
``make signoff-revision-a``) gave SIGNOFF PASS with 31 checks passed in each
grade, and so did the release bars (``--release``), which allow
nothing open. The testbench judges every result read by the time of its
request, against the copy that the register port takes at the end of a run,
and passes at both periods (runs/13). ``make bench-phases`` also ran every
bench run on the RTL at ten pairs of core period and ``clk_cfg`` offset,
120 runs in all, and every run passed.

The hand-off check passed all its checks in both grades. The shift SDC at SS
of the 1.50 GHz grade, which release 1.1 left open, now lies within 1.8 ps
of the committed constraints, since the check times the registers behind
the clock gates in shift and the SDC takes sign-off's reference register
(runs/15). See `Hand-off files`_ for the figures of both grades.

Revisions
---------

Revision B adds one read-only result register, ERASED, which counts the
erased samples of the last repaired sector, and sets the revision field of ID.
Everything else at the ports and registers is as in revision A. The interface
description, section Registers, gives ERASED and ID in full.

========  =======  ===========  ===================  ========================
revision  release  ID bits 7:4  ID at ``READS`` = 5  ERASED (0x07)
========  =======  ===========  ===================  ========================
A         1.2      0            0x4D524505           unlisted, reads 0
B         1.3      1            0x4D524515           erasures of the last run
========  =======  ===========  ===================  ========================

Software tells the revisions apart by ID bits 7:4. It should read ID before it
relies on ERASED, because 0 is also a count that revision B can return.

Revision B is made as an ECO on each grade's released revision A layout, and
nothing changes at the boundary. The ports, the pins and their places, the
outline and the macro places are revision A's, so the chip can hold either
revision in the same place with the same wiring. Inside, revision B adds 39
scan flops and their logic in free sites, with their own timing and hold
repair, and its sign-off allows no cell of revision A to be moved or
removed. The specification, section Revision B, gives the details.

Three things change for integration:

- The hand-off views are rebuilt from revision B's layout under the names of
  `Hand-off files`_. ``make release`` builds them into
  ``build/mre_revb/handoff/`` and, with ``GRADE=fast``, into
  ``build/mre_fast_revb/handoff/``. The timing models, stand-alone SDCs,
  netlists, SPEF and GDS belong to one revision, and the chip must take them
  all from the same one.
- The release compares each grade's revision B abstract with revision A's of
  the same grade, in outline, pins, obstructions and supply pins, and the two
  must not differ.
- The ECO script writes the scan chain description again, in the same
  format, as ``views/mre_revb.scan_chains.txt`` and
  ``views/mre_fast_revb.scan_chains.txt``, and the hand-off folders hold
  copies. Flops change chains and positions, so test patterns must be made
  from the description of the revision that the chip holds.

The register port's run at the head of chain 0 takes the 16 copy flops of
ERASED and grows to 522 flops, so the lockup latch now follows position 521.
Chain 0 gives the twelve core flops before its last one to chains 1 to 3,
four each just ahead of their last flop, and the 23 counter flops join the
chains of group 3. Every chain keeps its last flop, so the wiring from there to
``scan_out`` is revision A's. The lengths below, with 11,053 scan flops in all,
are the same in both grades.

=====  =========  ========  ==================  ==============  =============
group  clock      chains    flops per chain     flops in group  off a quarter
=====  =========  ========  ==================  ==============  =============
0      clk_scan0  0 to 3    690, 690, 690, 690  2,760           -0.1%
1      clk_scan1  4 to 7    712, 712, 712, 711  2,847           +3.0%
2      clk_scan2  8 to 11   672, 671, 671, 671  2,685           -2.8%
3      clk_scan3  12 to 15  690, 690, 691, 690  2,761           -0.1%
=====  =========  ========  ==================  ==============  =============

The longest chain is still 712 flops, so a full load still takes 712 shift
cycles.

``make signoff`` and ``make release`` now run revision A's flow to its routed
layout and then revision B's ECO, sign-off, own checks and release. Revision
A's own sign-off and release are ``make signoff-revision-a`` and
``make release-revision-a``. The figures of these notes are revision A's, and
revision B's come from its own release run on its layouts.

Neither revision holds spare cells, so a change to ``mre`` cannot be made in
metal alone (see `Spare cells and revision C of mre3`_).

Derivative mre3
---------------

``mre3`` is the block at ``READS`` = 3 with revision B's function, for a
channel whose retry budget keeps three rereads. It is a hard macro of its
own, with the cell name ``mre3`` in every view, so that a library can hold
it beside ``mre``. Its ports, their widths and their timing budgets are the
block's, and what differs at the register port (ID 0x4D524513, the fields of
reads 3 and 4, the BIST_FAIL and CAPTURE bits that read 0) is in the
interface description, section At three reads. It is built at the 1.40 GHz
grade alone (``make READS=3``; ``GRADE=fast`` stops with a message).

The figures in this section are those of release 1.5's layout, from
``make release READS=3`` in one clean clone of commit daab491 (runs/26), in
which ``mre3`` is signed off. The length of signal wire is release 1.4's
(runs/21). Release 1.6 replaces that layout with a base that holds spare
cells, on the same outline, macro places and pins, and the figures of that
base stand in `Spare cells and revision C of mre3`_.

Outline. Positions are in um from the south-west corner of the die:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - item
     - position (um)
     - size
   * - die
     - x 0 to 304.290, y 0 to 203.580
     - 304.290 x 203.580 um, 61,947 um2, 3:2
   * - core
     - x 1.080 to 303.210, y 1.080 to 202.500
     - 302.130 x 201.420 um
   * - sample macros
     - y 35.888 to 202.488, left edges at x 9.080, 29.410, 74.100, 94.430,
       139.120, 159.450, 187.780, 208.110 and 252.800
     - 9 ``fakeram7_2048x39`` of 20.330 x 166.600 um, flush with the north
       edge, in back-to-back pairs
   * - parameter macros
     - y 35.880 to 77.880, left edges at x 57.740, 122.760 and 236.440
     - 3 ``fakeram7_256x32`` of 8.360 x 42.000 um, each within its read's
       sample macros, MX, pins west
   * - logic strip
     - y 1.080 to 35.888
     - 34.8 um tall, the whole width
   * - east region
     - x 273.13 to 303.210
     - merge lanes and output FIFO

The layers are the block's: signals on M2 to M7, supply straps on M2 and M5
to M9, bump pads on M9, and no signal wire on M1, M8 or M9 in the sign-off
run (333 mm of signal wire). The 12 VDD and 12 VSS pins of the abstract are
the bump pads on M9, on the block's 50 um alternating array
(``signoff/mre3.bumps.toml`` gives the feed points).

Pins. The 209 signal pins have the block's names, widths, shapes and
layers, and the block's sides: samples on the west edge, merged output on
the east edge, register port, clocks, resets and scan on the south edge, and
none on the north edge. The block's pin rules placed them at the first
floorplan, and ``views/mre3.pins`` holds their places as written from the
first routed layout, so later builds keep them. Spans from the first to the
last pin of a group:

==================  ====  =====  =====  ===================
ports               bits  layer  edge   span (um)
==================  ====  =====  =====  ===================
smp_data            36    M4     west   y 30.924 to 34.476
smp_valid           1     M4     west   y 33.420
smp_start           1     M4     west   y 33.516
smp_ready           1     M4     west   y 34.572
smp_read            3     M4     west   y 34.668 to 34.860
mrg_data            48    M4     east   y 17.676 to 34.668
mrg_valid           1     M4     east   y 34.764
mrg_ready           1     M4     east   y 34.860
cfg_wdata[31:11]    21    M5     south  x 0.780 to 2.700
scan_in             16    M5     south  x 2.796 to 3.852 (0 to 5, 10 to 15) and 303.180 to 303.468 (6 to 9)
clk_core            1     M5     south  x 152.124
clk_scan1, 2, 0     3     M5     south  x 227.532 to 228.396
cfg_rdata           32    M5     south  x 228.588 to 238.956
clk_cfg             1     M5     south  x 228.684
scan_mode           1     M5     south  x 231.468
clk_scan3           1     M5     south  x 232.140
cfg_addr            8     M5     south  x 232.908 to 237.132
cfg_we              1     M5     south  x 239.244
cfg_req             1     M5     south  x 242.892
rst_cfg_n           1     M5     south  x 243.372
rst_core_n          1     M5     south  x 244.332
cfg_wdata[10:0]     11    M5     south  x 245.484 to 247.980
cfg_ack             1     M5     south  x 245.772
scan_out            16    M5     south  x 249.036 to 251.244
scan_en             1     M5     south  x 254.604
==================  ====  =====  =====  ===================

As in the block, ``cfg_wdata[31:11]`` is not read inside and may be tied
low.

Clocks. ``clk_core`` enters at the south centre, and the tree reaches the
7,308 core sinks and macros. In the release run's own clock check the
insertion delay of ``clk_core`` was 301.5 to 336.1 ps at SS, 225.9 to 251.7 ps
at TT and 181.6 to 204.0 ps at FF, skew at most 45.6 ps (SS, ``clk_scan0``,
whose earliest sink is chain 0's lockup latch) and the slowest tree slew
45.8 ps. The tree is built to 40 ps in the builder's wire model, for 50 ps on
the extracted tree. The mean arrival at the registers that the port budgets
count from was, in the sign-off run at SS, 302.4 ps for ``clk_core`` and
166.7 ps for ``clk_cfg``, and the chip's clock must be built for these, not
for ``mre``'s.

Test. The four groups and 16 chains are those of the specification's table:
chains 0 to 3 of 489 or 490 flops, 4 to 7 of 479 or 480, 8 to 11 of 490,
and 12 to 15 of 480 or 481, 7,757 scan flops in all, so a full load takes
490 shift cycles. Chain 0 starts with the 474 register port flops and the
lockup latch. The description is ``views/mre3.scan_chains.txt``, in the
block's format.

Power. At the workload the sign-off run read 103.0 mW, of which 76.5 mW is
the macros' (an estimate, see `Estimates`_), and a static drop of 1.86% in
func, against the 2.4% limit; the own shift drop check read 0.31% (VDD) and
0.27% (VSS).

Hand-off files. ``make release READS=3`` (or ``make READS=3 handoff``)
builds them into ``build/mre3/handoff/`` under the names of `Hand-off
files`_ with ``mre3`` in place of ``mre``: ``mre3.gds``, ``mre3.lef``,
``mre3_func_SS.lib`` and the other five models, ``mre3.v``, ``mre3_lvs.v``,
``mre3_max.spef``, ``mre3_min.spef``, six stand-alone SDCs and
``mre3.scan_chains.txt``, with the drop maps in ``ir/``. Each names the cell
``mre3``. In the release run the hand-off check loaded each of them once and
passed all 78 of its checks in 14 sessions, and no port slack of a model or
stand-alone SDC was more than 5 ps better than the flat netlist's.

Spare cells and revision C of mre3
----------------------------------

From release 1.6, ``mre3``'s base holds spare cells, so that a later change
can be made in metal alone once the base masks are made. The base keeps
release 1.5's outline, macro places, pin places (``views/mre3.pins``) and
limits. Release 1.6 lays it out and signs it off again (SIGNOFF PASS, runs/29), and it
supersedes release 1.5's layout, which stays buildable from commit daab491.
The chip takes every hand-off view of the base from release 1.6.

About 1% of the cells are spares. They stand in clusters of 15 on a grid of
about 25 um over the placement rows of the logic strip and the east region,
never in the macros' halos or pin channels, and at least two clusters stand
within 30 um of the register port's status flops and read multiplexer. A
cluster holds four NAND2, two NOR2, two inverters, an AOI22, an OAI22, an
XOR2, a BUFx2, one flop, a TIEHI and a TIELO, all LVT at x1 drive (x2 for the
buffer). The specification, section Revision C of mre3, derives these
numbers.

Every spare gate has its inputs tied to its cluster's tie cells and drives
nothing. Each spare flop has its D tied low and its clock on the ungated tree
around it (``clk_cfg`` near the register port, ``clk_core`` elsewhere, and the
group's scan clock in shift). Spare flops are on no scan chain, so the scan
chain description, the chain lengths and the shift cycles are unchanged by
them. The instance names of the spares start with ``spare_``.

The base with spares, from the release 1.6 run, whose layout is that of runs/27:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - release 1.6 base
   * - spare clusters and spare cells
     - 32 clusters, 480 cells (1.1% of the placed cells)
   * - distance of the two clusters nearest the register port's status
       flops and read multiplexer
     - 12.8 um (cluster 09) and 18.8 um (cluster 30)
   * - mean clock arrival at the registers at SS, ``clk_core`` and
       ``clk_cfg``
     - 311.1 ps (``clk_core``) and 167.7 ps (``clk_cfg``)
   * - insertion delay of ``clk_core`` at SS, TT and FF, skew and slowest
       tree slew
     - 343.5, 257.0 and 208.4 ps; skew 34.2 ps and tree slew 40.4 ps at SS
   * - power at the workload, static drop in func and in shift
     - 103.4 mW (est.); 1.74% in func (est.), 0.30% in shift

The chip's clock must be built for the arrivals of the release that it
holds.

Revision C of ``mre3`` adds the COMMAND operation CLEAR and reads ID bits
7:4 as 2 (0x4D524523). The interface description, section Revision C of
mre3, gives its function. It is made as a metal-only ECO on the base's final
routed layout:

- The change is mapped onto spare gates of the nearest clusters. The base
  cells that it replaces keep their place and inputs, and their outputs are
  left unloaded.
- Only the changed nets are routed, as signal wires and vias on M1 to M4.
  Every other net is held.
- No cell is added, removed, moved or resized, the fill stays, and the clock
  tree is unchanged in cells and wires.
- V4 to M9 are unchanged, and with them the clock trunks and the supply grid.

Nothing changes at the boundary. The abstract, the pins and their places,
the outline and the macro places are the base's, so the chip holds revision
C in the same place with the same wiring, and the bumps and their feed points
(``signoff/mre3.bumps.toml``) stay as they are. Inside the block only signal
wires and vias on M1 to M4 change, so a chip whose base masks are made needs
new masks of M1 to M4 and the vias between them, and no other. The clock
tree is the base's in cells and wires, so a chip clock built for the
arrivals above serves revision C too. No flop is added or moved, so the scan
chain description is the base's.

Revision C's GDS, netlists, SPEF and timing models belong to it alone, and
the chip must take them all from the same revision. From release 1.7,
``make READS=3 revc-handoff`` builds them from revision C's final layout
into ``build/mre3_revc/handoff/``, with the same names and content as the
base's set (see `Hand-off files`_): GDS, abstract, the Liberty models of
both modes at SS, TT and FF, the timing and LVS netlists, SPEF, the six
stand-alone SDC files, the scan chain description and the drop maps. The
same check as the base's passes on them, and revision C's abstract is the
base's, byte for byte (``make check-lef-compare`` passes all 10 of its
checks on the two). Its boundary timing differs from the base's only
through the register port's changed nets, and revision C's sign-off meets
every port budget. Software tells the revisions apart by ID bits 7:4 and
should read ID before it relies on CLEAR. On the base (revision B's
function) operation 3 changes nothing, so a CLEAR written there is
acknowledged and leaves the four flags set.

The masks that revision C changes were read from its routed wiring and vias
against the base's (``make READS=3 revc-mask-changes``, release 1.7 run).
Each via counts on its cut layer and, for its landing pads, on the metal
below and above it. A patch is a short rectangle that the router adds to a
wire end.

=====  =====================================  =====================================
layer  shapes added                           shapes removed
=====  =====================================  =====================================
M1     88 via landings                        69 via landings
V1     88 vias                                69 vias
M2     167 wires, 27 patches, 257 landings    136 wires, 3 patches, 158 landings
V2     169 vias                               89 vias
M3     177 wires, 6 patches, 283 landings     89 wires, 3 patches, 105 landings
V3     114 vias                               16 vias
M4     60 wires, 1 patch, 114 landings        9 wires, 16 landings
=====  =====================================  =====================================

A chip whose base masks are made therefore needs new masks of M1 to M4 and
V1 to V3, and no other. On M1 only via landings change, and no cell's own
M1 does. The same run finds the components (every cell, its master, place
and orientation) and the supply nets of the two layouts equal. Every other
mask is the base's: sign-off's frozen check of revision C holds its base
layers (the same cells in the same places, fill too), ports, pins, pin
order, outline, placement and clock tree, and the wires, vias and fill of V4
to M9, to the base's final layout.

The bases of ``mre``, revisions A and B of both speed grades, hold no spare
cells and stay as released. A metal-only change is therefore not possible in
them. A change to ``mre`` needs new cells, and with them new base masks, as
revision B did.

Low-power layout of revision B
------------------------------

From release 1.8, revision B of the 1.40 GHz grade has a second layout,
``mre_low_power``, which a chip can take in place of revision B's. It has
revision B's function, ID (0x4D524515), top module ``mre``, ports, limits,
outline, pin places, macro places and orientations, power grid and bumps.
Its abstract equals revision B's byte for byte, and every timing target of
the grade holds. The 1.50 GHz grade has no low-power layout, and its
revision B stays as released.

The layout differs in three ways:

- 39 register clock gates more (38 on the group clocks, one on the register
  port's clock), over 2,397 flops, each enabled by exactly the load
  conditions of its bank (the specification, section Low-power layout of
  revision B). In shift ``scan_en`` opens every gate, so the scan chains,
  their lengths and the shift cycles are revision B's.
- The group clock muxes stand in the middle of the logic strip
  (y = 46.2 um) rather than at its top (y = 89.4 um), and the tree is built
  to 45 ps of slew at SS from buffers sized by load.
- A sizing stage after routing gives cells with ample setup slack a smaller
  drive and removes hold buffers that hold does not need. The libraries
  stay LVT and SLVT.

Power at the workload by component, from sign-off's power check of
revision B's released layout in the release 1.7 run (runs/30) and of the
level's in the release 1.8 run (runs/33). Figures in mW unless marked:

==========================  ===============  =================  ========
component                   revision B,      ``mre_low_power``  change
                            1.40 GHz
==========================  ===============  =================  ========
total                       164.31           159.03             -5.28
cells (total less macros)   36.70            31.41              -5.29
clock tree                  8.54             6.82               -1.72
sequential                  15.87            12.44              -3.43
combinational               12.30            12.15              -0.15
macros (est.)               127.61           127.62             +0.01
internal                    99.29            94.57              -4.72
switching                   13.30            12.77              -0.53
leakage                     2.72             2.70               -0.02
energy over the workload    720.5 nJ         697.3 nJ           -23.2 nJ
==========================  ===============  =================  ========

The workload is the merge pass of the bench's workload run, 4,385 ns at
0.714 ns. The cells' power meets the level's limit of 33.0 mW by 1.6 mW.

The clock tree, from the own clock check on each final layout with the
extraction's via resistance (release 1.7's run for revision B, release
1.8's for the level). Each figure is the largest over the mode's clocks:

======  =====  ========================  =============  ===================
corner  mode   insertion delay (ps)      skew (ps)      tree slew (ps)
                revision B / level       revision B /   revision B / level
                                         level
======  =====  ========================  =============  ===================
SS      func   329.8 / 326.3 (est.)      32.3 / 30.4    43.0 / 40.3
SS      shift  345.6 / 339.1 (est.)      31.5 / 26.3    45.2 / 40.3
TT      func   250.2 / 243.4 (est.)      24.7 / 26.3    39.1 / 35.5
TT      shift  264.1 / 254.0 (est.)      22.9 / 21.6    41.3 / 35.5
FF      func   205.1 / 196.0 (est.)      20.7 / 24.4    38.7 / 33.7
FF      shift  218.2 / 205.7 (est.)      20.2 / 19.7    40.1 / 33.7
======  =====  ========================  =============  ===================

Setup at SS is +22.5 ps in function (revision B +27.4 ps) and hold at FF
+8.4 ps in function and +7.6 ps in shift (revision B +6.1 ps). The level
builds from synthesis, so its hand-off views, netlists and scan chain
description are its own (``views/mre_low_power.scan_chains.txt``), and the
chip takes all of them from the level's release, never mixing them with
revision B's.

Outline and layers
------------------

The core lies 1.080 um inside the die on all four sides. The 15 sample macros
stand in one row along the north edge, read 0 in the west, in back-to-back
pairs with cell-free 8 um pin channels between the pairs. The five parameter
macros stand on the south edge, each under the middle of its read's three
sample macros. The logic fills the strip below the macro row. Positions are
in um from the south-west corner of the die, as placed in the final layout.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - item
     - position (um)
     - size
   * - die
     - x 0 to 388.152, y 0 to 259.470
     - 388.152 x 259.470 um, 100,714 um2
   * - core
     - x 1.080 to 387.072, y 1.080 to 258.390
     - 385.992 x 257.310 um
   * - sample macros
     - x 9.080 to 370.030, y 91.760 to 258.360
     - 15 ``fakeram7_2048x39`` of 20.330 x 166.600 um
   * - pin channels
     - left edges at x 1.080, 49.740, 98.400, 147.060, 195.720, 244.380,
       293.040 and 341.700
     - 8.0 um wide, no cells
   * - parameter macros
     - y 1.104 to 43.104, left edges at x 39.395, 108.385, 185.375, 254.365
       and 331.355
     - 5 ``fakeram7_256x32`` of 8.360 x 42.000 um
   * - logic strip
     - y 1.080 to 91.760
     - 90.7 um tall

The chip routes no signal over the block, whose wiring and supply take M1
to M9 over the whole die. The only connection from above is the supply, which
the bumps bring down onto the block's M9 straps (see `Power`_).

=========  ======================================================  ====================
layer      use in the block                                        chip wiring over it
=========  ======================================================  ====================
M1         cell supply rails                                       none
M2 to M7   signal routing, clock tree on M5 to M7, pins on M4      none
           and M5, supply straps on M2, M5, M6 and M7
M8, M9     supply straps only, bump pads on M9                     bumps only
=========  ======================================================  ====================

The sign-off run found 496 mm of signal wire, all of it on M2 to M7, and
none on M1, M8 or M9.

Pins
----

The pins stand where release 1.0 (commit 42ae73b) placed them, and every
later build and speed grade places them from the committed file
``views/mre.pins``, which ``flow/write_pin_places.tcl`` wrote from that
release's routed DEF (``make pin-places``). ``make check-lef-compare`` holds
the abstracts of the two speed grades equal in outline, pins, obstructions
and supply pins.

The 209 signal pins all touch the die edge. Each is a 0.024 x 0.084 um
shape, 0.084 um deep from the edge, on M4 on the west and east edges and on
M5 on the south edge. The north edge has no pins. The spans below run from
the first to the last pin of a group along its edge, and the LEF gives each
pin's exact place.

West edge (x = 0), positions along y:

==============  ====  =====  ==================
ports           bits  layer  span (um)
==============  ====  =====  ==================
smp_ready       1     M4     65.676
smp_valid       1     M4     66.348
smp_read        3     M4     72.684 to 72.876
smp_start       1     M4     75.948
smp_data        36    M4     84.396 to 89.196
==============  ====  =====  ==================

East edge (x = 388.152), positions along y:

==============  ====  =====  ==================
ports           bits  layer  span (um)
==============  ====  =====  ==================
mrg_data        48    M4     29.100 to 67.500
mrg_ready       1     M4     58.284
mrg_valid       1     M4     58.764
==============  ====  =====  ==================

South edge (y = 0), positions along x:

================  ====  =====  ==================
ports             bits  layer  span (um)
================  ====  =====  ==================
cfg_wdata[14:11]  4     M5     0.780 to 1.068
scan_in           16    M5     15.660 to 369.900
cfg_rdata         32    M5     56.172 to 77.100
cfg_addr          8     M5     69.420 to 73.548
cfg_wdata[10:0]   11    M5     72.012 to 73.164
cfg_we            1     M5     76.620
cfg_ack           1     M5     77.292
cfg_req           1     M5     77.388
rst_core_n        1     M5     78.444
rst_cfg_n         1     M5     80.268
clk_cfg           1     M5     90.444
clk_scan0         1     M5     90.732
scan_mode         1     M5     98.220
clk_scan1         1     M5     101.580
clk_scan2         1     M5     101.676
clk_scan3         1     M5     101.868
scan_out          16    M5     146.412 to 149.196
scan_en           1     M5     190.764
clk_core          1     M5     194.076
cfg_wdata[31:15]  17    M5     385.164 to 387.372
================  ====  =====  ==================

Bits 31:11 of ``cfg_wdata`` are not read inside the block, because the
register bits above bit 10 are reserved. The pin placer of release 1.0 put
them at the two ends of the south edge, and they may be tied low. Since
release 1.1 they connect to no cell inside the block, and the timing models
hold no arc for them. The
``scan_in`` pins are spread over the south edge, while the ``scan_out`` pins
sit together in the middle.

Clocks
------

All clocks enter on the south edge. ``clk_core`` reaches all core
registers and macros through four group clock muxes, and ``clk_cfg`` reaches
the register port through a fifth. In shift the muxes pass ``clk_scan0`` to
``clk_scan3`` instead, one per stagger group, and ``clk_scan0`` also clocks
the register port. The waveforms are in the specification, section Clocks
and modes.

Insertion delay from each clock pin to its earliest and latest sink, in ps,
from the own clock check. It counts all register, latch and macro clock
pins, on the extracted layout and without OCV derates. The corners are SS
(0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 14 10 9 19 19 19

   * - clock
     - period
     - mode
     - SS
     - TT
     - FF
   * - clk_core
     - 714 ps
     - func
     - 288.8 to 319.9
     - 217.2 to 240.4
     - 176.1 to 195.3
   * - clk_cfg
     - 5 ns
     - func
     - 234.3 to 246.0
     - 179.5 to 188.3
     - 148.3 to 155.7
   * - clk_scan0
     - 8 ns
     - shift
     - 305.3 to 335.0
     - 231.7 to 253.4
     - 188.4 to 207.5
   * - clk_scan1
     - 8 ns
     - shift
     - 288.5 to 301.4
     - 215.8 to 226.1
     - 174.5 to 184.1
   * - clk_scan2
     - 8 ns
     - shift
     - 298.7 to 316.1
     - 225.3 to 239.2
     - 183.4 to 196.5
   * - clk_scan3
     - 8 ns
     - shift
     - 284.5 to 302.1
     - 215.1 to 228.2
     - 175.9 to 187.3

For ``clk_core`` and ``clk_scan0`` the latest sink is a sample macro's
clock pin at every corner. For ``clk_scan1`` it is a sample macro at SS and
TT and the parameter macro of read 2 at FF. Those figures rest on the
macros' typical-only model (see `Estimates`_). For ``clk_cfg``,
``clk_scan2`` and ``clk_scan3`` the latest sink is a register. The slowest
register clock pin sees 23.5 ps of slew at TT in the own check and 25.4 ps
in the sign-off run. Over every pin of every tree (buffers, clock gates,
muxes and sinks) the slowest slew is 41.8 ps at SS, 37.6 ps at TT and
36.3 ps at FF, at the end of the ``clk_scan0`` trunk beside the group muxes
(the input of ``clkbuf_2_0__f_clk_scan0``), against the 50 ps that the tree
is built to. Those figures were read without the kit's via resistance. With
it, on revision B's layouts rebuilt in release 1.5, the slowest slew is
45.2 ps at SS at the same pin (46.9 ps in the 1.50 GHz grade, at a macro
clock buffer).

Mean clock arrival at the block's registers, in ps, from the sign-off run.
Macros and clock gates are left out of the mean.

=========  =====  =====  =====
clock      SS     TT     FF
=========  =====  =====  =====
clk_core   299.7  227.1  186.4
clk_cfg    245.0  189.3  157.7
clk_scan0  315.4  241.5  199.9
clk_scan1  293.7  222.7  183.2
clk_scan2  308.7  235.1  194.0
clk_scan3  296.1  225.9  186.7
=========  =====  =====  =====

The port budgets below count from this mean arrival. The chip should clock
the front end and the detector so that their registers see the ``clk_core``
edge at the block's mean arrival of the same corner. An offset between the
two moves each port budget by the same amount, taking setup margin on one
side and hold margin on the other. The registers on port paths sit within
8.2 ps of the mean for ``clk_core`` (140 registers) and within 2.4 ps for
``clk_cfg`` (68 registers) at all three corners.

Port budgets
------------

The constraints give each port group the outside's share of the clock below.
All minimum delays are 0, counted from the same mean arrival. The
constraints assume that a ``BUFx4_ASAP7_75t_L`` drives each input, clock pins
included, and that each output drives 10 fF. The block uses the rest of the
cycle: the columns "uses" give the clock period less the budget and the
setup slack, so they hold the path from the pin to its first register (or
from the last register to the pin), the setup time and uncertainty, and the
register's offset from the mean arrival. The figures come from the closure
report of the release run (in ps, worst bit of each group).

.. list-table::
   :header-rows: 1
   :widths: 24 5 10 8 7 9 9 9 10 9

   * - ports
     - dir
     - clock
     - delay (ps)
     - share
     - uses, SS
     - uses, TT
     - uses, FF
     - setup slack, SS
     - hold slack, FF
   * - smp_valid, smp_data, smp_read, smp_start
     - in
     - clk_core
     - 250
     - 35.0%
     - 291.9
     - 212.9
     - 170.1
     - 172.1
     - 33.2
   * - smp_ready
     - out
     - clk_core
     - 250
     - 35.0%
     - 302.8
     - 223.8
     - 178.5
     - 161.2
     - 65.3
   * - mrg_ready
     - in
     - clk_core
     - 285
     - 39.9%
     - 366.6
     - 265.4
     - 210.0
     - 62.4
     - 19.3
   * - mrg_valid, mrg_data
     - out
     - clk_core
     - 285
     - 39.9%
     - 286.0
     - 212.2
     - 170.9
     - 143.0
     - 42.2
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata
     - in
     - clk_cfg
     - 2,500
     - 50.0%
     - 525.6
     - 387.1
     - 312.4
     - 1,974.4
     - 25.0
   * - cfg_ack, cfg_rdata
     - out
     - clk_cfg
     - 2,500
     - 50.0%
     - 313.3
     - 227.0
     - 177.5
     - 2,186.7
     - 53.9
   * - scan_in (shift)
     - in
     - clk_scan[g]
     - 4,000
     - 50.0%
     - 251.0
     - 182.1
     - 145.0
     - 3,749.0
     - 15.9
   * - scan_out (shift)
     - out
     - clk_scan[g]
     - 4,000
     - 50.0%
     - 358.0
     - 250.7
     - 203.4
     - 3,642.0
     - 49.6

Chains ``4g`` to ``4g+3`` have their ends on ``clk_scan[g]``. Outside their
mode the ports keep a bound but carry no data. In functional mode
``scan_in`` and ``scan_out`` get 250 ps on ``clk_core``. In shift the
functional ports get 1,000 ps on ``clk_scan0``, and the tester must hold them
still. ``scan_mode`` and ``scan_en`` are constant in each mode and change
only with the clocks stopped. The reset pins are covered under `Resets`_.

The block's setup and hold analysis carries 21 ps of setup and 8 ps of
hold uncertainty, a 5% derate on cells and nets, and 10% on the macros.

A chip that times hold at the block's ports with the hand-off models must
keep 3.3 ps more hold margin there than the models report, at every corner
and in both modes. The models of runs/35 read a hold slack up to 2.7 ps
better than the flat netlist does, on revision C's ``cfg_addr[2]`` at SS,
and those of release 1.7 up to 3.3 ps (see `Models against the flat
netlist`_). The models do not carry this margin
themselves.

Resets
------

Each domain has an active-low reset pin. The pin enters a two-flop
synchronizer on the domain's clock and then a stretch counter. The reset
asserts and releases only on that clock's edges, and the clock must run while
the pin is low. The constraints bound the path from each pin to its
synchronizer to one period of its clock (8 ns in shift) and check no hold on
it. The chip can drive both pins without timing them to either clock.

.. list-table::
   :header-rows: 1
   :widths: 13 11 13 33 30

   * - pin
     - clock
     - minimum low
     - held in reset after the pin rises
     - ports held low
   * - rst_core_n
     - clk_core
     - 2 cycles
     - 32 cycles (22.8 ns, 21.3 ns in the 1.50 GHz grade), ports free at
       edge 35 or 36
     - ``smp_ready``, ``mrg_valid``
   * - rst_cfg_n
     - clk_cfg
     - 2 cycles
     - 4 cycles (20 ns), ports free at edge 7 or 8
     - ``cfg_ack``

Edges count from the first edge that samples the pin high, and the ports go
low from edge 2 after the pin is sampled low. A pulse shorter than the
minimum is either taken in full or not at all. The specification, section
Resets, gives the reasons for these lengths.

The two resets need no order, and either may be asserted alone.

- The front end and the detector wait on the handshakes. ``smp_ready`` and
  ``mrg_valid`` stay low until the core has left reset. Nothing at chip
  level needs to follow the core reset.
- Software waits for the core. While the core is in reset, STATUS bit
  CORE_RESET is set and a START or BIST written to COMMAND is refused. After
  releasing ``rst_core_n``, software should poll STATUS until CORE_RESET is
  clear before it writes a command.
- The core never waits for the register port. A register port reset alone
  returns the registers to their defaults and lets a run or BIST in the core
  go on, but its result is not reported.
- A core reset during a run or BIST aborts it, and STATUS reports ABORTED,
  unless the command ended first. The interface description, section STATUS,
  gives the edge at which an end still counts.

Test
----

Entering and leaving shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only two combinations of the test pins are timed: functional (``scan_mode``
and ``scan_en`` both 0) and shift (both 1). Modes change only with all
clocks stopped. We stop them low, because the group muxes then switch between
two low inputs and give no edge. The steps below are those of the
testbench's shift run.

1. Stop ``clk_core`` and ``clk_cfg`` low.
2. Set ``scan_mode`` and ``scan_en`` to 1.
3. Run the four shift clocks and shift.
4. Stop the shift clocks low.
5. Set ``scan_en`` and ``scan_mode`` to 0.
6. Start ``clk_core`` and ``clk_cfg``.

``scan_mode`` holds the first stage of both reset synchronizers in reset and
disables the macros. On leaving shift each domain therefore runs its full
stretch, 32 core cycles and 4 register port cycles, as after a reset pin
rises, and ``smp_ready``, ``mrg_valid`` and ``cfg_ack`` stay low throughout.
The reset pins may stay high.

Shift
~~~~~

Shift runs at 125 MHz (8 ns) on four group clocks with a 50% duty cycle,
rising at 0, 2, 4 and 6 ns. The four are timed together, because paths
between groups stay live in shift, and the tester must keep this stagger.
``scan_in`` and ``scan_out`` of each chain are timed on their group's clock,
and the outside has 4 ns, half the period, on both. No constraints cover a
capture cycle (``scan_mode`` 1, ``scan_en`` 0), and the sign-off did not
time one.

In revision A there are 16 chains with 11,014 scan flops. Chains ``4g`` to
``4g+3`` run from ``scan_in[4g+c]`` to ``scan_out[4g+c]`` on
``clk_scan[g]``. The register port's 506 flops head chain 0, followed by a
lockup latch (``scan_lockup_0``) before the first core flop. Our shift
simulation passed data through all 16 chains on revision A's final netlist.
Revision B's chains are given in `Revisions`_.

=====  =========  =====  ========  ==================  ==============  =============
group  clock      rises  chains    flops per chain     flops in group  off a quarter
=====  =========  =====  ========  ==================  ==============  =============
0      clk_scan0  0 ns   0 to 3    686, 686, 686, 686  2,744           -0.3%
1      clk_scan1  2 ns   4 to 7    712, 712, 712, 711  2,847           +3.4%
2      clk_scan2  4 ns   8 to 11   672, 671, 671, 671  2,685           -2.5%
3      clk_scan3  6 ns   12 to 15  685, 685, 684, 684  2,738           -0.6%
=====  =========  =====  ========  ==================  ==============  =============

The longest chain has 712 flops, so a full load takes 712 shift cycles
(5.7 us).

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

``mre.scan_chains.txt`` is written by the placement stage when it stitches
the chains, and revision B's ``mre_revb.scan_chains.txt`` by the ECO script.
The sign-off checks that the committed copy equals the built one. Lines
starting with ``#`` are comments. Each chain starts with a line of nine
fields, separated by spaces:

============  ===============  ===================================================
field         example          meaning
============  ===============  ===================================================
keyword       ``chain``        starts a chain
chain         ``0``            chain number, 0 to 15
group         ``0``            stagger group, the chain number divided by 4
clock         ``clk_scan0``    shift clock of the group
scan_in       ``scan_in[0]``   input port of the chain
scan_out      ``scan_out[0]``  output port of the chain
flops         ``686``          scan flops in the chain, and the shift cycles to load it
parity        ``0``            1 where ``scan_out`` gives the inverse of the bit shifted in
lockup_after  ``505``          position of the flop that the lockup latch follows, -1 for none
============  ===============  ===================================================

One line per flop follows, in shift order from ``scan_in``. It holds the
position (0 next to ``scan_in``), the instance name as in the netlist, and
the polarity, which is 1 where the flop holds the inverse of the bit that
entered at ``scan_in``. Polarities alternate along a chain, because each
scan flop shifts its inverted output onward. The lockup latch has a line of
its own with ``-`` in place of the position.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 20 macros in parallel on ``clk_core``, in
functional mode. Software starts it and reads it over the register port, as
the interface description, section Registers, gives in full:

1. Write COMMAND (0x01) with operation 2. The write is refused, and STATUS
   bit REFUSED set, while BUSY or CORE_RESET is set.
2. Poll STATUS (0x02) until BUSY is clear. The BIST takes 20,491
   ``clk_core`` cycles from its acceptance to the edge at which ``smp_ready``
   rises, and up to three more when a sample word was taken at the accepting
   edge or at one of the two edges before it (specification, section Speed
   grades); that is 14.6 us at 714 ps and 13.6 us at 666 ps. ``smp_ready`` is
   low meanwhile.
3. DONE and BIST_PASS set means all macros passed. Otherwise BIST_FAIL
   (0x05) has one bit per failing macro, and ABORTED means a core reset cut
   the run short.

BIST overwrites the samples and clears all word counts and started bits.
The front end must capture the rereads again before the next START. Our
BIST run on revision A's final netlist ended with STATUS 0x00001012 (DONE,
BIST_PASS and LAST_BIST) and BIST_FAIL 0. A chip-level
simulation must use the project's macro models (``tb/macros/``), because the
kit's models OR the write data into the old word, which fails March C-.

Power
-----

The block has one supply, VDD and VSS at 0.7 V nominal. Power is taken at
TT. The functional figure comes from the testbench's workload run over the
merge pass (26,469 to 30,854 ns of the run), which is the functional peak.
Its activity comes from a simulation without cell delays and leaves out
glitch power. The shift figure comes from our shift simulation, in which all
chains shift random patterns, and takes each macro at a tenth of its
full-rate power.

===============  ========  ===============  ===============  ==============
mode             total     macros           cells            source
===============  ========  ===============  ===============  ==============
func, workload   164.2 mW  127.6 mW         36.6 mW          sign-off run
shift            16.2 mW   4.90 mW          11.3 mW          own check
===============  ========  ===============  ===============  ==============

Of the functional cell power, 15.8 mW is sequential, 12.3 mW combinational
and 8.5 mW in the clock tree.

Power by component
~~~~~~~~~~~~~~~~~~

Each released design's power at the workload, by component, as sign-off's
power check gives it on the released layout in the release 1.7 run
(runs/30). Revision B's figures come from that check alone
(``make READS=3 released-power``), and those of ``mre3``'s base and
revision C from their full sign-off runs. The workload is the merge pass of
each design's bench, at the grade's core period, at TT. Figures in mW unless
marked.

==========================  ===========  ===========  ===========  =============
component                   ``mre`` B,   ``mre`` B,   ``mre3``     ``mre3_revc``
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
pads                        0            0            0            0
workload length             4,385 ns     4,090 ns     4,385 ns     4,385 ns
energy over the workload    720.5 nJ     723.4 nJ     453.5 nJ     453.5 nJ
==========================  ===========  ===========  ===========  =============

The clock tree, sequential, combinational and macro figures add up to the
total. Internal, switching and leakage power split the Liberty power of
every instance, macros included, and leave out the fixed power per macro
that the limits add (3 mW per sample macro and 0.8 mW per parameter macro,
3.22 and 0.86 mW at 1.50 GHz), which is 49.0 mW in revision B at 1.40 GHz,
52.6 mW at 1.50 GHz and 29.4 mW in ``mre3``. The macro figures,
and with them the totals, are estimates, because the macros have a typical
view only (see `Estimates`_). A chip's power budget takes the total as the
block's functional peak, and the energy as that of one merge pass.

Bumps
~~~~~

The bumps stand on one array of 8 columns by 5 rows at a 50 um pitch, centred
on the die. Column ``i`` (0 to 7) is centred at x = 19.076 + 50i and row
``j`` (0 to 4) at y = 29.735 + 50j. A site carries VDD where i + j is even and
VSS where it is odd. The south-west site is VDD, and each rail has 20
bumps. Each 16 um pad lands on the M9 straps of its net, which take the
current at 18 points under the pad, 360 points per rail.
``signoff/mre.bumps.toml`` lists these feed points. The floorplan generates
it, and the sign-off checks that the committed copy equals the built one.
The drop figures below assume a bump at each site, and the chip must place
its bumps there.

Static drop
~~~~~~~~~~~

The figures are the block's drop alone, from the M9 pads down to the cells,
with each feed point held at its ideal voltage. The specification holds
static drop to 3% at 1.25 times each mode's peak, which is 2.4% at the peak
itself. The drop of the chip above the feed points (bumps, package and
board) adds to the block's and must fit in what the block leaves.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 22 14

   * - mode
     - worst static drop
     - share of 2.4%, worst rail
     - left for the chip
     - source
   * - func, workload
     - VDD 11.2 mV (1.60%), VSS 10.8 mV (1.54%)
     - 66%
     - 0.81% (5.6 mV)
     - sign-off run
   * - shift
     - VDD 1.74 mV (0.25%), VSS 1.68 mV (0.24%)
     - 10%
     - 2.15% (15.1 mV)
     - own check

The worst functional drop on VDD lies at a clock buffer in the logic strip,
at (267.354, 19.71), and on VSS at the parameter macro of read 2, at
(189.555, 21.888).

Hand-off files
--------------

``make handoff`` builds revision A's views from the routed layout into
``build/mre/handoff/``, and ``make handoff GRADE=fast`` those of the 1.50 GHz
grade into ``build/mre_fast/handoff/`` (see `Speed grades`_). Revision B's
views have the same names and are built by ``make release`` into
``build/mre_revb/handoff/`` and ``build/mre_fast_revb/handoff/``, where the
scan chain description is ``mre_revb.scan_chains.txt`` or
``mre_fast_revb.scan_chains.txt`` (see `Revisions`_).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - file
     - content
     - made by
   * - ``mre.gds``
     - the layout, with the kit's cell layouts merged in and the SRAM macros
       as empty cells
     - ``make gds``, copied by ``make handoff``
   * - ``mre.lef``
     - abstract view: signal pins as placed, obstructions, and VDD and VSS
       pins on M9 at the bump pads
     - ``make handoff``
   * - ``mre_func_SS.lib``, ``mre_func_TT.lib``, ``mre_func_FF.lib``
     - timing model of the functional mode at each corner
     - ``make handoff``
   * - ``mre_shift_SS.lib``, ``mre_shift_TT.lib``, ``mre_shift_FF.lib``
     - timing model of shift at each corner, scan ports on their group clocks
     - ``make handoff``
   * - ``mre.v``
     - netlist without taps, fill and decaps, for timing
     - ``make handoff``
   * - ``mre_lvs.v``
     - netlist with the physical cells, for the chip's LVS
     - ``make handoff``
   * - ``mre_max.spef``, ``mre_min.spef``
     - parasitics at the maximum and minimum RC corner
     - ``make handoff``
   * - ``mre_MODE_CORNER.sdc``, six files
     - stand-alone constraints of one mode at one corner, with the port delays
       written out as numbers and a reason above each exception
     - ``make handoff``
   * - ``mre.scan_chains.txt``
     - the scan chain description (see `Test`_)
     - the placement stage
   * - ``ir/func/``, ``ir/shift/``, ``ir/ir_report.txt``
     - static drop at every supply pin of each rail (``VDD.voltage.csv``,
       ``VSS.voltage.csv``) in each mode, and each rail's worst drop and its
       place
     - the sign-off run (func) and the own shift drop check (shift), copied
       by ``make handoff-reports``

The kit has no layout for ``fakeram7_2048x39`` and ``fakeram7_256x32``, so
``mre.gds`` holds the 20 macros as empty cells of those names. The chip's
GDS merge must fill them, and its LVS must treat them as black boxes. The
timing models leave out the input driver, since the chip's drivers take its
place. The kit has one set of extraction rules, so ``mre_max.spef`` and
``mre_min.spef`` are equal. The sign-off run saw the same wire capacitance,
65.62 pF, at all three corners. Each stand-alone SDC holds only at its
corner, because the port delays include that corner's clock arrival at the
reference register of the committed constraints: late for every maximum
delay and early for every minimum delay, as the timer takes that reference
pin. Each file names its reference registers and their arrivals in its
header. Timed on the flat netlist, their port slacks lie within 2.6 ps of the
committed constraints' at SS and FF in both modes in revision B at 1.40 GHz,
2.2 ps at 1.50 GHz, 1.8 ps in ``mre3``'s base, 1.8 ps in revision C and
1.1 ps in ``mre_low_power`` (``make check-handoff`` on the layouts of
runs/35). The model
writer drops the exceptions that name ``-through`` or ``-to`` pins (the
maximum delays between the two functional clocks and the false path into the
lockup latch). Those exceptions cover paths inside the block, which the
model does not hold.

In shift, ``scan_en`` holds SE of every clock gate at 1. With the kit's
Liberty, OpenSTA then turns off the gate's only rising arc from CLK to
GCLK, and every register behind the gate loses its rising clock. The shift
SDCs therefore also hold SE of each clock gate at 0, in one
``set_case_analysis`` that names the gates' SE pins (19 in ``mre``, 15 in
``mre3``, 58 in ``mre_low_power``). It stands ahead of the constraints, so
that the port delays' reference arrivals count the registers behind the
gates. The gates then pass both edges as in func, and those registers are
timed. OpenSTA warns once for each of these pins (STA-1521), because the
case overrides the 1 from ``scan_en``, and these warnings are expected. The
committed constraints leave the case out, because the layout tool and
sign-off pass the rising edge through a gate held open.

``make check-handoff`` reads ``mre.v``, the SPEF and each SDC exactly as
delivered. It fails on any other warning, on an unconstrained endpoint in
shift, and on a register or macro clock pin that lacks either edge of its
clock. On the layouts of runs/35 every shift clock pin of every level saw
both edges at SS, TT and FF, and runs/34 gives the counts and the worst
shift slacks with the delivered files.

Models against the flat netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check times each Liberty model, in a wrapper with its mode's
stand-alone SDC, against the flat timing netlist with its SPEF under the
same SDC at the same corner, and sets each port's slack on the model beside
its slack on the flat netlist. A model slack better than the flat one is
optimistic, and one more than 5 ps better fails the check. The bar stays
under a quarter of the 21 ps setup uncertainty. The resets' and the
func-mode chain input's setup checks end at ``set_max_delay`` bounds, which
the model counts with the clock latency inside the block, so they are
listed and not compared. The table gives, for each released design, corner
and mode, the most pessimistic and the most optimistic port, model minus
flat, from ``make check-handoff`` on the layouts of runs/35.

==================  ======  =====  ==================================  ==================================
design              corner  mode   most pessimistic                    most optimistic
==================  ======  =====  ==================================  ==================================
``mre`` B,          SS      func   -5.8 ps, ``cfg_wdata[1]`` setup     +2.0 ps, ``scan_in[13]`` hold
1.40 GHz            SS      shift  -5.9 ps, ``cfg_wdata[0]`` setup     +1.7 ps, ``cfg_req`` hold
\                   TT      func   -4.1 ps, ``cfg_wdata[0]`` setup     +1.2 ps, ``scan_in[4]`` hold
\                   TT      shift  -4.1 ps, ``cfg_wdata[0]`` setup     +1.0 ps, ``cfg_wdata[6]`` hold
\                   FF      func   -3.2 ps, ``cfg_wdata[1]`` setup     +0.9 ps, ``mrg_ready`` hold
\                   FF      shift  -3.3 ps, ``cfg_wdata[0]`` setup     +0.8 ps, ``cfg_wdata[6]`` hold
``mre`` B,          SS      func   -9.7 ps, ``cfg_we`` setup           +1.4 ps, ``scan_in[4]`` hold
1.50 GHz            SS      shift  -9.9 ps, ``cfg_we`` setup           +1.2 ps, ``cfg_addr[0]`` hold
\                   TT      func   -6.6 ps, ``cfg_we`` setup           +0.8 ps, ``scan_in[7]`` hold
\                   TT      shift  -6.7 ps, ``cfg_we`` setup           +0.6 ps, ``cfg_addr[2]`` hold
\                   FF      func   -5.1 ps, ``cfg_req`` setup          +0.5 ps, ``scan_in[7]`` hold
\                   FF      shift  -5.3 ps, ``cfg_req`` setup          +0.4 ps, ``cfg_addr[2]`` hold
``mre3``            SS      func   -9.3 ps, ``cfg_addr[7]`` setup      +0.9 ps, ``scan_in[9]`` hold
base                SS      shift  -9.4 ps, ``cfg_addr[7]`` setup      +0.8 ps, ``cfg_wdata[1]`` hold
\                   TT      func   -6.3 ps, ``cfg_addr[7]`` setup      +0.6 ps, ``scan_in[6]`` hold
\                   TT      shift  -6.4 ps, ``cfg_addr[7]`` setup      +0.5 ps, ``scan_in[0]`` hold
\                   FF      func   -5.8 ps, ``cfg_addr[4]`` hold       +0.4 ps, ``scan_in[14]`` hold
\                   FF      shift  -5.8 ps, ``cfg_addr[4]`` hold       +0.4 ps, ``scan_in[0]`` hold
``mre3_revc``       SS      func   -10.5 ps, ``cfg_we`` hold           +2.7 ps, ``cfg_addr[2]`` hold
\                   SS      shift  -10.5 ps, ``cfg_we`` hold           +2.7 ps, ``cfg_addr[2]`` hold
\                   TT      func   -5.8 ps, ``cfg_we`` hold            +2.2 ps, ``cfg_addr[2]`` hold
\                   TT      shift  -5.8 ps, ``cfg_we`` hold            +2.2 ps, ``cfg_addr[2]`` hold
\                   FF      func   -4.5 ps, ``cfg_we`` hold            +0.9 ps, ``cfg_addr[4]`` hold
\                   FF      shift  -4.5 ps, ``cfg_we`` hold            +1.0 ps, ``cfg_addr[4]`` hold
``mre_low_power``   SS      func   -14.2 ps, ``cfg_addr[1]`` setup     +1.2 ps, ``smp_valid`` hold
\                   SS      shift  -14.2 ps, ``cfg_addr[1]`` setup     +0.7 ps, ``smp_valid`` hold
\                   TT      func   -9.3 ps, ``cfg_addr[1]`` setup      +0.6 ps, ``smp_valid`` hold
\                   TT      shift  -9.3 ps, ``cfg_addr[1]`` setup      +0.4 ps, ``cfg_wdata[5]`` hold
\                   FF      func   -6.5 ps, ``cfg_addr[1]`` setup      +0.5 ps, ``scan_in[11]`` hold
\                   FF      shift  -6.4 ps, ``cfg_addr[1]`` setup      +0.3 ps, ``scan_in[0]`` hold
==================  ======  =====  ==================================  ==================================

Every model is pessimistic on the register port's inputs, by 3.2 to
14.2 ps, on setup and, in revision C, on the hold of ``cfg_we``, and it is
optimistic by at most 2.7 ps, on hold checks. The optimism is largest at
SS in revision C, on ``cfg_addr`` hold through the decodes that the ECO
built on spare gates, and it shrinks at TT and FF.
The place-and-route tool writes the models with its own timer, and the
check times the flat netlist with OpenROAD's, as sign-off does. Both read
the same SPEF, but on some nets they calculate different delays. On the
worst case of release 1.7's layout, ``cfg_addr[3]`` into ``u_regs.rdata[4]``
in revision C at SS, the place-and-route timer gave 1.3 ps more data delay,
a clock arrival 1.3 ps earlier and a hold time 0.7 ps shorter, which added
up to the model's 3.3 ps. Choosing OpenROAD's delay calculation in the model's session changes
nothing there. A model written by OpenROAD from the final DEF, tried once
for revision C's functional mode at SS, came out more than 20 ps optimistic
at most ports, so it is no remedy as it stands. The hold margin that a chip
must keep for it is given under `Port budgets`_.

In the release 1.7 run the check passed 90 of 90 items in 18 sessions on
each of the four designs. ``make READS=3 release`` built the views of
``mre3``'s base and revision C, and ``make READS=3 released-handoff`` built
revision B's again from its rebuilt layouts. ``make check-lef-compare``
passed all 10 of its checks on revision C's abstract against the base's.
On the layouts of runs/35 the check passed every item on each of the five
designs, each bad case failed, and revision C's abstract again passed all
10 checks against the new base's.

Estimates
---------

The two SRAM macros come with one typical Liberty view, which serves all
corners. The figures that rest on it are estimates:

- The macro read and write paths.
- The arrival at the macro clock pins, which is the latest sink in half the
  entries of the insertion table.
- The macros' power, 127.6 of the 164.2 mW at the workload (78%). It is
  their Liberty power at the workload's activity plus a fixed 3 mW per
  sample macro and 0.8 mW per parameter macro (3.22 and 0.86 mW in the
  1.50 GHz grade).
- The macros' share of the static drop. In functional mode it is most of the
  drop, and the worst point of VSS lies at a parameter macro.

The constraints derate the macros' delays by 10%, twice the 5% that the cells
carry, for that reason.

Known weaknesses
----------------

No check fails on revision A's layout of either grade in release 1.2. These
are the weaknesses that we know of. Those of every released design, revision
B and ``mre3`` among them, are kept with the run that shows each in the known
weaknesses (`weaknesses.rst <weaknesses.rst>`__).

- Seven faults seeded into the RTL survive the testbench. None of them shows
  at the ports in a simulation without delays.
- The equivalence proof of the routed netlist does not check glitches on
  clocks and resets, because the rule that checks them had to be switched off
  for a design with six clocks. Two faults seeded far from the ports ended
  undecided instead of failing with a trace.
- The block has 64,057 placed cells (58,371 synthesized), and 64,524
  (58,240) in the 1.50 GHz grade, below the planned 80,000, although the
  number of rereads held is at the top of its range.
- The group clock muxes stand at y = 89.5 um, at the top of the logic
  strip, while the clock tree stage means to place them near its middle
  (about 46 um). We have not found why. Placing them lower would shorten
  the entry of every clock, but it moves every tree (runs/14).
- The project's testbench does not predict the edge of the result copy, so
  a result register copied late, up to 8 ``clk_cfg`` cycles on CAPTURE and
  12 on CYCLES, still passed test=registers (runs/13).
