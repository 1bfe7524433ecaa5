Multi-read defect repair engine: specification
==============================================

The multi-read defect repair engine (top module ``mre``) sits in each read
channel of a hard-disk controller. When a sector fails to decode, the channel
captures up to ``READS`` rereads of the sector's 6-bit ADC samples, 36,864
samples or 6,144 words of six samples each. The engine measures each reread
against the sample-wise median of all of them, masks thermal asperities and
dropouts, removes each read's baseline, applies its gain, and merges the reads
into one stream of 7-bit samples with erasure flags for the detector.

The block is built in ASAP7 for a 1.40 GHz core clock (714 ps) at the SS corner
(0.63 V, 100 C), and in a second speed grade for 1.50 GHz (666 ps) from the same
RTL, outline and pins (see `Speed grades`_). The ports, registers and the outcome of every collision at the
ports are given in the interface description (doc/interface.rst). This document
fixes the arithmetic, the sequencing, the resets, the clock-domain crossings,
the test structures and the physical plan.

Release 1.2 is revision A. Revision B, release 1.3, adds one result register,
ERASED, and the revision field of ID by a functional ECO on each grade's
routed layout (see `Revision B`_). Everything else in this document holds for
both revisions. Revision C, release 1.6, belongs to the derivative ``mre3``
alone. It adds the COMMAND operation CLEAR by a change in metal on the
derivative's base, which from that release holds spare cells (see
`Revision C of mre3`_).

Sizing parameter
----------------

``READS`` is the number of rereads held, between 3 and 5. Each read owns three
``fakeram7_2048x39`` sample macros and one ``fakeram7_256x32`` parameter macro,
so ``READS`` = 5 gives 20 macros. The value is chosen after the first full
synthesis, as the one whose placed cell count comes nearest 80,000 (see
`Size`_).

Data formats
------------

Samples are ADC codes ``c`` from 0 to 63. Inside the engine a sample is taken
as the signed value ``v = c - 32``. Values carry a suffix for their unit:
``*2`` is in half codes and ``*4`` in quarter codes.

Stored word
~~~~~~~~~~~

=========  ==========================================================
bits       content
=========  ==========================================================
35:0       six samples, sample ``i`` in bits ``6i+5:6i``
36         set when any of the six samples is at code 0
37         set when any of the six samples is at code 63
38         parity bit, set so that bits 38:0 hold an even number of ones
=========  ==========================================================

Word ``a`` of read ``r`` (``a`` from 0 to 6,143) is stored in sample macro
``a[12:11]`` of that read, at row ``a[10:0]``.

Word validity
~~~~~~~~~~~~~

Word ``a`` of read ``r`` is valid in a run with ``N`` reads when all of the
following hold:

- ``r < N``;
- ``a < count[r]``, the word count of read ``r`` taken when the START was
  accepted;
- bits 38:0 of the stored word hold an even number of ones.

An invalid word takes no part in either pass.

Parameter entry
~~~~~~~~~~~~~~~

One 32-bit entry per read and segment, at address ``segment`` of the read's
parameter macro:

=========  ===========  =====================================================
bits       field        format
=========  ===========  =====================================================
8:0        ``base``     baseline, two's complement, quarter codes (-252 to 252)
16:9       ``gain``     gain reciprocal, unsigned, 2 integer and 6 fraction bits
20:17      ``weight``   quality weight, 0 to 15
26:21      ``mask``     bit ``j`` masks sub-segment ``j`` of the segment
31:27      zero
=========  ===========  =====================================================

Merged word
~~~~~~~~~~~

``mrg_data`` byte ``i`` (bits ``8i+7:8i``) carries sample ``i`` of the word.
Bit 7 is the erasure flag and bits 6:0 the merged sample ``o``, an unsigned
value in half codes, so that ``o / 2`` is on the ADC scale of 0 to 63.5. An
erased sample reads 0xC0 (erasure flag with ``o`` = 64, mid-scale).

Segments
~~~~~~~~

A segment is 24 consecutive words (144 samples), so a sector has 256 segments.
Segment ``s`` holds words ``24s`` to ``24s+23``. Sub-segment ``j`` (0 to 5) of a
segment holds its words ``4j`` to ``4j+3`` (24 samples).

Arithmetic
----------

Every division below truncates toward zero unless it is written as
``floor``. ``clamp(x, lo, hi)`` limits ``x`` to the range. The reference model
(model/mre_model.py) implements exactly these formulas.

Median
~~~~~~

For each sample position ``i`` of word ``a``, the median is taken over the
values ``v`` of the valid words of all reads, ``k`` values in all (0 to
``READS``). Sorted in ascending order as ``s[0] .. s[k-1]``:

- ``k`` odd: ``med2 = 2 * s[(k-1)/2]``;
- ``k`` even and not 0: ``med2 = s[k/2-1] + s[k/2]``;
- ``k`` = 0: no median; the word is invalid in every read anyway.

``med2`` is in half codes (-64 to 62). The median of two reads is their mean,
so a baseline shift on one of two reads appears as half the shift on both. At
``N`` = 2 such a shift masks both reads when half of it exceeds the threshold,
and the merged samples there are erasures. We accept this, because two reads
cannot tell which of them is wrong.

Estimator, per read and segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each sample of a valid word of read ``r``, against the median of the same
position:

- ``d = 2*v - med2`` (half codes, -126 to 126);
- ``amp = 2*|v|`` (0 to 64);
- ``ref = |med2|`` (0 to 64);
- ``err = |d|``.

For each sub-segment ``j``, over its valid words only:

- ``w[j]``: number of valid words (0 to 4);
- ``SD[j]``, ``SA[j]``, ``SM[j]``, ``SE[j]``: sums of ``d``, ``amp``, ``ref``
  and ``err``.

With ``T`` the asperity threshold (THRESHOLD bits 7:0, half codes per sample)
and ``F`` the dropout fraction (THRESHOLD bits 10:8, in eighths), both taken
when the START was accepted:

- asperity: ``|SD[j]| > T * 6 * w[j]``;
- dropout: ``8 * SA[j] < F * SM[j]``;
- ``mask[j] = (w[j] == 0) or asperity or dropout``.

Over the sub-segments with ``mask[j]`` = 0, ``W`` is the sum of ``w[j]`` and
``SD``, ``SA``, ``SM`` and ``SE`` the sums of the sub-segment sums. The entry is
then:

- if ``W`` = 0 or ``SA`` = 0: ``base`` = 0, ``gain`` = 0, ``weight`` = 0,
  ``mask`` = 0x3F (the whole segment is masked);
- otherwise:

  - ``base = sign(SD) * floor(2*|SD| / (6*W))``;
  - ``gain = min(255, floor(64*SM / SA))``;
  - ``weight = 15 - min(15, floor(SE / (6*W)))``;
  - ``mask`` as found per sub-segment.

``base`` is the read's mean offset from the median in quarter codes, ``gain``
scales the read's mean amplitude to the median's, and ``weight`` falls by one
for each half code of mean distance from the median. The sums are normalized
by the valid words, so a short reread, whose last segment is partly past its
count, is measured correctly. A flat or empty segment ends in the first case
and never divides by zero.

The estimator uses one iterative divider per quotient and read. Each finishes
within 24 cycles, before the next segment ends.

Correction
~~~~~~~~~~

In pass 2, for each sample of word ``a`` of read ``r``, with the entry of the
word's segment:

- ``x4 = 4*v - base`` (quarter codes, -380 to 376);
- ``y = clamp(floor((x4 * gain + 64) / 128), -64, 63)`` (half codes).

The sample is unmasked when the word is valid and bit ``j`` of the entry's
``mask`` is clear for the word's sub-segment ``j``.

Merge
~~~~~

For each sample position, the ``k`` unmasked values ``y`` of the reads are
sorted in ascending order. Equal values are ordered by read index, lower read
first, so that each sorted value keeps its read's weight. The selected ranks
are:

=====  ====================
``k``  selected ranks
=====  ====================
0      none: erasure
1      0
2      0, 1
3      0, 1, 2
4      1, 2
5      1, 2, 3
=====  ====================

That is the median with its neighbours, and the outer values are dropped once
four or more reads remain. Over the selected values, ``Q`` is the sum of the
weights and ``P`` the sum of ``weight * y``. If ``Q`` = 0 the sample is an
erasure. Otherwise, with ``R(Q) = floor((65536 + floor(Q/2)) / Q)``:

- ``o = clamp(floor((P * R(Q) + 32768) / 65536) + 64, 0, 127)``.

A read with weight 0 still takes part in the sort and the selection, so all
weights 0 at a sample gives an erasure.

Operation
---------

Capture
~~~~~~~

The front end sends one reread at a time on the sample stream. A word with
``smp_start`` set restarts its read at address 0 and sets the read's started
bit. Each accepted word is written at the read's next address, with the flag
and parity bits added, and the read's count becomes that address plus one.
Words are dropped, and flagged in the CAPTURE register, when:

- the read index is ``READS`` or more (bad index);
- the read's started bit is clear and ``smp_start`` is low (unstarted);
- the read's count is already 6,144 (overflow of that read).

A word with ``smp_start`` set restarts its read even when the count is at
6,144. A bad read index wins over ``smp_start``. The drop flags are sticky.
An accepted START copies them with the counts and started bits into the
CAPTURE and COUNT registers' sources and then clears the flags, so each run
reports the drops of the capture before it. Started bits and counts survive a
START. A core reset or a BIST clears every count, started bit and flag. A
shorter reread leaves the older words above its count in place, and they are
invalid.

Pass 1
~~~~~~

After a START is accepted, ``smp_ready`` falls, the capture pipeline drains,
and the counts and capture flags are copied. Pass 1 then reads word ``a`` of all
reads in the same cycle, for ``a`` = 0 to 6,143, one word each cycle. Each read
slice keeps its own copy of the word counter, and the copies step together on
one registered broadcast from the sequencer. The median unit forms ``med2`` for
the six positions, each read's estimator accumulates its sums, and after each
segment it writes the entry to address ``segment`` of its parameter macro.
Reads at or above ``N`` write no entry, and their masked-segment count is 0.

Pass 2
~~~~~~

Pass 2 starts once every estimator has written its last entry. The sequencer
reads the ``N`` entries of each segment into one of two entry buffers in every
read slice before the segment's first word is read. Each word carries a
segment-start bit, which switches the buffers when the word reaches the
correction, so a stall never pairs a word with the wrong entry. Each step of
the word counters reads word ``a`` of every read, corrects it, and sends six
samples of every read to the six merge lanes.

The output FIFO holds 24 words, counting the output register. The sequencer
issues a step only when the words in flight, the step included, and the words
held in the FIFO number 24 or fewer, so ``mrg_ready`` low never stalls the
pipeline, and words leave in address order.

The run ends when word 6,143 has left on the merged stream. The sequencer then
holds the masked-segment report and the cycle count, and raises its done
level.

Erasure count
~~~~~~~~~~~~~

Revision B counts the erasure flags (bit 7 of each byte of ``mrg_data``) of
the merged words taken in a run, for the ERASED register. A word counts at
the edge where ``mrg_valid`` and ``mrg_ready`` are both high, so a word that
is offered and held back counts once, when it is taken. The sequencer's
capture-flag clear, one cycle long when an accepted START leaves the drain for
pass 1, clears the counter before any word of the run is merged. BIST does not
clear it. The counter has no reset, like the cycle count, because the register
port copies it only at the end of a START, which has cleared it first.

A run takes at most 6,144 words of six flags each, 6 x 6,144 = 36,864 in all.
Fifteen bits hold only 32,767, so the counter is 16 bits wide, and ERASED bits
31:16 read 0. A START after BIST reaches the full 36,864.

The counter registers the six flags and the take of each word and adds their
count (0 to 6) at the next edge. The sequencer also sees the last take one
edge late, through the FIFO's registered pop, so the last add lands at the
edge at which done rises, as the cycle count's last carry does. The register
port copies the count with COUNT, CAPTURE, MASKED, SEGMAP and CYCLES at one
``clk_cfg`` edge on the synchronized done level, at least two ``clk_cfg``
cycles after that edge, so the copy never sees the count in motion. A core
reset during a run leaves the previous copy, and a register port reset returns
the copy to 0 with every other register.

Pipeline
~~~~~~~~

Pass-2 latency counts from the clock edge at which the word counters take the
read address (edge 0) to the edge at which ``mrg_valid`` rises with that word:

=====  ==========================================================
edge   stage
=====  ==========================================================
0      word counter; drives the macro address through the input mux
1      the macro samples the address
2      3:1 macro select into the read register
3      validity, mask, baseline subtraction (``x4``)
4-5    gain multiply and rounding (``y``)
6      transport register to the lanes
7-9    sort of the unmasked values
10     selection by ``k``
11-12  weighted products and sums (``P``, ``Q``)
13-15  reciprocal ``R(Q)``, product and rounding
16     erasure and output register (FIFO bypassed while empty), ``mrg_valid``
=====  ==========================================================

That is 16 cycles, within the requirement of 18 cycles from read address to
first merged output.

Sector time
~~~~~~~~~~~

With ``mrg_ready`` held high a sector takes, from the acknowledge of the START
write, about 3 cycles of crossing, 6 of drain, 6,144 of pass 1, about 40 of
median, estimator and divider tail, 2 of prefetch, 6,144 of pass 2 and 16 of
pipeline: about 12,355 cycles, within the requirement of 12,799.

Resets
------

Each clock domain has its own reset synchronizer ``mre_reset_sync``. It
samples the reset pin on two unscanned flops, which are assertion and release
alike synchronous to the domain's clock, so no output of the block ever
changes except on its own clock edge. After the second stage a stretch counter
holds the domain in reset for a fixed number of cycles after the pin is seen
high. The resulting level is registered and drives both the port gating and a
registered synchronous reset, distributed to each unit. Datapath registers
carry no reset.

===========  ========  ===========  =======  ============================  ===================================
reset        clock     minimum low  stretch  ports forced low              ports free again
===========  ========  ===========  =======  ============================  ===================================
rst_core_n   clk_core  2 cycles     32       change at edge 2 after low    change at edge 35 or 36 after high
rst_cfg_n    clk_cfg   2 cycles     4        change at edge 2 after low    change at edge 7 or 8 after high
===========  ========  ===========  =======  ============================  ===================================

Edges are counted from the first edge of the domain's clock that samples the
pin low (or high) as edge 0. A port that changes at edge 2 is sampled at its
new level from edge 3 on.

The domain's clock must run while its reset pin is low. A pulse shorter than
the minimum is either taken in full or not at all. The stretch covers the
deepest gated pipeline (16 stages) and the far side's synchronizer: 32 core
cycles are 22.8 ns, over four ``clk_cfg`` periods, and 4 ``clk_cfg`` cycles
are 20 ns, 28 core cycles.

A core reset alone:

- holds ``smp_ready`` and ``mrg_valid`` low;
- clears the counts, started bits and capture flags, and empties the FIFO;
- aborts a run or a BIST that has not ended by then (see Commands), which the
  register port reports as aborted;
- leaves every register of the register port as it was.

A register port reset alone:

- holds ``cfg_ack`` low and returns every register to its default;
- lets a run or BIST in the core go on; the core abandons a command handshake
  in progress, and its result is not reported.

Every unit clock gate is held open while its domain's reset is asserted, so the
synchronous reset reaches every gated register. ``scan_mode`` forces the first
stage of both synchronizers to reset, so on leaving shift mode each domain
runs its full stretch before it leaves reset, and the ports stay low
throughout.

Clock domain crossings
----------------------

Commands
~~~~~~~~

A write of START or BIST to the COMMAND register raises a four-phase handshake
to the core. The command, ``N`` and the thresholds are held stable in the
register port while the request is high.

1. The register port raises ``req``.
2. The core sees the synchronized ``req`` high, having seen it low since its
   own reset ended. It accepts the command if it is idle and, for START, if
   ``1 <= N <= READS``. It samples the command words, sets the ``accepted``
   bit to the outcome, clears its done level if it accepts, and raises
   ``ack`` one cycle later.
3. The register port sees the synchronized ``ack`` high and takes
   ``accepted`` (held stable while ``ack`` is high). A refusal sets REFUSED at
   once. An acceptance leaves the command outstanding. It drops ``req``.
4. The core sees ``req`` low and drops ``ack``.

An outstanding command ends when the register port sees the synchronized done
level low and then high. It then copies the core's results into its own
registers and sets DONE.

A core reset keeps the core's done level and its results, and the done level
falls at the first edge after the reset. The sequencer takes its registered
reset one edge after the reset level, so it enters reset at edge 4 of the core
reset (edges counted as in Resets). A command that it ends at edge 3 or
earlier therefore raises the done level at most one ``clk_core`` cycle after
the reset level rises. A run ends one edge after its last merged word is
taken, which is at edge 2 at the latest, since ``mrg_valid`` is sampled low
from edge 3. If the synchronized core reset level appears while a command is
outstanding or in its handshake, the register port waits one more ``clk_cfg``
edge, which covers that cycle. A done level seen low and then high by that
edge ends the command with DONE. Otherwise the command is reported as ABORTED
at that edge, and a BIST cut short never reads as a pass.

Each side sees the other's reset as a synchronized level, whose synchronizer
resets to "partner in reset". A core whose partner is in reset drops ``ack``
and returns its handshake to idle, and a register port whose partner is in
reset drops ``req``.

Results
~~~~~~~

Counts, capture flags, masked-segment counts and map, the cycle count, the
erasure count of revision B and the BIST fail bits are written in the core
only while a command runs, and held after it. The register port copies them on
the done level's rise. Thresholds and ``N`` are copied by the core when it
accepts a START.

Every crossing of a single bit (``req``, ``ack``, done, each reset level) goes
through ``mre_sync``, two flops. Each crossing path has a ``set_max_delay`` of
one destination period with ``set_false_path -hold``. The held words are
qualified by these synchronizers. The sign-off configuration names the
qualified sources one by one, so the erasure count has an entry of its own in
revision B's configurations only, since a name that matches nothing would fail
revision A's.

Clocks and modes
----------------

===========  =========  ====================  ======
clock        period     waveform              modes
===========  =========  ====================  ======
clk_core     714 ps     rise 0, fall 357 ps   func
clk_cfg      5 ns       rise 0, fall 2.5 ns   func
clk_scan0    8 ns       rise 0, fall 4 ns     shift
clk_scan1    8 ns       rise 2, fall 6 ns     shift
clk_scan2    8 ns       rise 4, fall 8 ns     shift
clk_scan3    8 ns       rise 6, fall 10 ns    shift
===========  =========  ====================  ======

The 1.50 GHz grade runs ``clk_core`` at 666 ps (rise 0, fall 333 ps), and every
other clock as above.

``mre_clocks`` holds four group clock muxes, ``clk_group[g] = scan_mode ?
clk_scan[g] : clk_core``, and one for the register port, ``scan_mode ?
clk_scan0 : clk_cfg``. Every core register and macro is on exactly one group
clock, chosen per unit instance in the top level, following the east-west data
flow. Modes change only with the clocks stopped.

================  =========  ==========  ===========================================
mode              scan_mode  scan_en     timed
================  =========  ==========  ===========================================
func              0          0           clk_core, clk_cfg; BIST is part of it
shift             1          1           the four scan clocks together, scan ports at 4 ns
================  =========  ==========  ===========================================

Clock gates (``mre_clock_gate``, an ICG with its test enable on ``scan_en``)
sit per unit and group clock: estimator and median, correction and merge,
BIST, capture. A gate's enable is the unit's activity, its domain's reset, or
any word, divider step or write still in the unit's pipeline. The sequencer,
the credits, the FIFO, the reset distribution, the handshakes and the BIST
select of the macro inputs are never gated, and neither is the erasure counter
of revision B. The low-power layout of revision B adds gates of its own to
register banks of the sequencer, the FIFO, the read slices and the register
port (see `Low-power layout of revision B`_).

Test
----

Scan
~~~~

After the floorplan every flop except the reset synchronizer stages and the
``mre_sync`` stages is replaced by its scan twin. Sixteen chains are stitched
by location after a first global placement, four in each stagger group:
chains ``4g`` to ``4g+3`` on ``clk_scan[g]``, from ``scan_in[4g+c]`` to
``scan_out[4g+c]``. Each group holds a quarter of the scan flops within 5%,
and the chains of a group differ by at most one flop. The register port's
flops head one group-0 chain, followed by a lockup latch before the first core
flop. The scan ports stand in the RTL, with ``scan_out`` tied low until the
chains are stitched. Revision B's new flops join these chains as given in
`Revision B`_.

The functional constraints drop the path from the register port's clock
into the lockup latch. It is a false path inside that clock only because
the latch cannot be observed in functional mode: its output reaches nothing
but the SI pin of the first core flop, which takes SI only while
``scan_en``, held at 0 there, is high. The project's own false-path check
proves this on the final netlist, through every buffer and inverter.

Memory BIST
~~~~~~~~~~~

``mre_bist`` runs March C- on all macros in parallel at 1.40 GHz:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with
all-zero and all-one words. The sample macros are walked over 2,048 rows; the
parameter macros take part while the row is below 256. Each macro's read data
is compared in the cycle after it leaves the macro, into a sticky fail bit per
macro. A BIST clears every count and started bit, because it overwrites the
samples. It takes 10 x 2,048 operations plus a few cycles (see Speed grades).

The macro wrappers are simulated with the project's own models of the two
macros, which overwrite on a write. The kit's models OR the write data into
the old word, which fails March C- and any second sector.

Macro timing model
------------------

The SRAM macros come with a typical timing view only, which every corner
reads. We derate their delays by 10% early and late, twice the 5% of the
cells, because the view cannot follow the slow and fast corners. Every figure
that rests on that view is an estimate: the macro read and write paths, the
arrival at the macros' clock pins (and with it the latest sink of the clock
tree), the macros' share of the power and the static drop that it causes.

Floorplan
---------

The outline and the macro places are fixed numbers in the flow's settings
since RTL freeze, so that a change in synthesis or in the scan swap cannot
move the die. They were derived once, from the first netlist of the frozen
RTL with its flops at their scan size (9,070.4 um2 of cells and 52,560.3 um2
of macros):

- Core: a 3:2 rectangle, wide east to west, holding cells and macros at 62%.
  That is 99,404 um2, so 953 rows of 0.270 um (257.310 um) by 7,148 sites of
  0.054 um (385.992 um).
- Die: the core with four rows (1.080 um) on every side, 388.152 x 259.470 um
  (100,714 um2).
- Macro row: the 15 sample macros flush with the north edge of the core in
  read order, read 0 in the west, in back-to-back pairs, MX (pins west) then
  R180 (pins east), with an 8 um pin channel west of each pair. The channels
  start at x = 1.080, 49.740, 98.400, 147.060, 195.720, 244.380, 293.040 and
  341.700 um and hold no cells. The row's south edge is at y = 91.760 um, the
  height of a macro below the core's top edge, lowered to the next whole
  track pitch of the pins.
- Parameter macros: on the south edge (y = 1.104 um, the core's edge on the
  pins' tracks), each centred under its read's three sample macros, at
  x = 39.395, 108.385, 185.375, 254.365 and 331.355 um.
- Logic strip under the macro row, 90.7 um tall: each read's slice under its
  macros, the median at the centre, the merge lanes east of it, capture at
  the west end by the sample pins, the FIFO at the east end by the merged
  pins, and the register port, BIST, sequencer and clock muxes at the south
  centre.
- Pins: samples on the west edge and merged output on the east, both within
  the logic strip, and register port, scan, clocks and resets on the south.
  Every signal pin is fixed where release 1.0 (commit 42ae73b) placed it.
  ``flow/write_pin_places.tcl`` wrote the 209 layers, rectangles and
  directions from that release's routed DEF into ``views/mre.pins``, and the
  placement stage places every pin from that file before global placement,
  so a new netlist or speed grade cannot move a pin that the chip is wired
  to. The stage stops where the file and the netlist's ports differ.
- Routing: signals on M1 to M7, M8 and M9 for supply only.

The row of eight pairs ends 17.0 um short of the core's east edge. Less the
4 um halo of the last macro, that leaves 13 um, below the 14 um that a row
needs to hold a tap, so the strip holds no rows and carries only the supply
grid. We leave it as it is. Cells there would stand 80 um or more from the
logic strip, and spreading the 17 um over the channels would widen each by
2 um where global routing already has no overflow.

The floorplan check holds the die, the core and every macro to these
numbers, and the utilization at the floorplan to 62% within one point.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 straps across the macros to their M4 supply pins, M6 and
M7 straps, and M8 and M9 for supply only. The bumps lie on one 50 um array over
the block, VDD and VSS alternating, so each rail has a bump at every other
site. Each bump feeds the M9 straps under a 16 um pad, and those feed points
are the sources of the drop analysis in both modes. Static drop is held to 3%
at 1.25 times each mode's peak, which is 2.4% at the workload's power.

Clock tree
~~~~~~~~~~

Root at the south centre pin, the group muxes together near the centre of the
strip, and a tree on M5 and above to every register and macro clock pin.
Insertion delay from ``clk_core`` is at most 380 ps and skew at most 60 ps over
all core sinks at every corner.

Each scan clock enters its group mux through two buffers, one by its pin and
one half way to the muxes. ``clk_scan0`` also feeds the register port mux
beside them. The tree builder runs one trunk for both, splits it next to the
muxes through a branch buffer and a leaf buffer, and delays the register
port's side to meet group 0. That put the group-0 mux 45 to 50 ps behind the
other group muxes, and ``clk_scan0`` at 379.6 ps in shift at SS in the
1.50 GHz grade. The clock tree stage therefore moves the group-0 mux onto the
trunk ahead of the split and takes as many delay buffers off the register
port's side, which keeps the two sides balanced (runs/14).

Size
----

The first full synthesis at ``READS`` = 5 gave 48,441 cells, macros
included, and 11,292 flops. Barring the full-adder cell for timing raised it
to 56,155, and the frozen RTL synthesizes to 58,371 cells, 11,039 registers
and 64,179 placed cells with taps and fill. ``READS`` stays at 5, the top of
its range, since that is the value nearest the planned 80,000 placed cells.
The reasoning is in the run records.

The floorplan from that netlist, at 62% with flops at their scan size:

=============  ==========================  ============
item           width x height              area
=============  ==========================  ============
die            388.152 x 259.470 um        100,714 um2
core           385.992 x 257.310 um        99,320 um2
macro row      368.9 um in 8 channels      52,560 um2 of macros
logic strip    90.7 um tall
=============  ==========================  ============

RTL freeze
----------

The RTL is frozen at commit c22cba2. A later change to rtl/ needs a reason
from a report, a review or a failing test, given in its commit. Revision B
leaves rtl/ as it is and carries its change as a patch in eco/, and so do the
derivative ``mre3`` and its revision C, in mre3/.

Speed grades
------------

The chip can take either of two grades of the block in the same place. Both
are built from the same RTL into the same outline, macro places and pin
places, and differ only in the core period. ``GRADE`` selects the grade
(``standard``, the default, or ``fast``), and each grade's settings file in
flow/ holds what differs:

========  ==================  =======================  ============================
grade     core clock          settings file            sign-off configuration
========  ==================  =======================  ============================
standard  1.40 GHz, 714 ps    flow/grade_standard.tcl  signoff/mre.toml
fast      1.50 GHz, 666 ps    flow/grade_fast.tcl      signoff/mre_fast.toml
========  ==================  =======================  ============================

Revision B of each grade has a sign-off configuration of its own,
``signoff/mre_revb.toml`` and ``signoff/mre_fast_revb.toml``. The derivative
``mre3`` has the 1.40 GHz grade alone, with the sign-off configuration
``signoff/mre3.toml`` (see `Derivative mre3`_).

The period of each grade is the rate rounded down to a whole picosecond
(714.3 ps and 666.7 ps), so that each grade runs at least at its rate. Every
other target is the same for both grades. The constraints read the period from
the grade's file, so the bound on a core-side crossing and on the core reset
(one core period) follows the grade too. The macros' full-rate power is scaled
with the clock, 3.22 mW for each 2048x39 macro and 0.86 mW for each 256x32 at
1.50 GHz.

A sector takes 12,346 cycles with ``mrg_ready`` held high, 8.81 us at 714 ps
and 8.22 us at 666 ps. Latencies are counted in cycles and are the same in both
grades. A BIST takes 20,491 ``clk_core`` cycles from its acceptance to the
edge at which ``smp_ready`` rises, and up to three more when a sample word was
taken at the accepting edge or at one of the two edges before it. That is
14.6 us at 714 ps and 13.6 us at 666 ps. The BIST starts only once the capture
unit has written the last word that it took, which adds three cycles for a
stored word taken at the accepting edge, two for one taken at the edge before
and one for one taken two edges before, and one cycle for a dropped word
(section Capture) taken at the accepting edge.

The flow's settings, margins and repair steps are the same for both grades,
since the first routed layout of the fast grade met every timing target with
them. The testbench is the same too, and sign-off runs it at each grade's
period. Because the end of a run meets the register port's clock at a phase
that the period sets, every bench run also passes at ten pairs of core period
(0.625 to 0.800 ns) and ``clk_cfg`` offset (``make bench-phases``).

Revision B
----------

Revision B adds the ERASED register (address 0x07) and sets ID bits 7:4 to 1,
so that ID reads 0x4D524515 at ``READS`` = 5. After a repaired sector the
drive's firmware chooses between erasure decoding and more rereads, and that
needs the number of erased samples. No register of revision A gives it,
because MASKED counts segments per read and SEGMAP marks a segment masked in
any read, not in all of them. What ERASED counts is given in `Erasure count`_.

The change is made as a functional ECO on each grade's released routed
database. Revision A's RTL, testbench, constraints and flow scripts stay as
released, so make still rebuilds revision A's layouts from them. The RTL change
(``eco/rtl.patch``) and the testbench change (``eco/tb.patch``) are patches
that make applies to copies in the revision B build folder. The patched RTL is
synthesized only as the reference for equivalence and for the names of the
new registers, and is never placed.

Logic
~~~~~

Revision B adds 39 flops and their logic:

- The erasure counter, 23 flops (six flags, the take and the 16-bit count),
  stands beside the output register at the east end of the logic strip, with
  its adder and the clear at START.
- The copy, 16 flops, stands in the register port at the south centre, beside
  the other result copies. It loads on their copy condition and clears on the
  register port's reset.
- The read-out is an OR term on the D input of the ``cfg_rdata`` flops. The
  base read mux gives 0 at address 0x07 and in ID bit 4, so a read of 0x07
  ORs the copy into bits 15:0 and a read of ID sets bit 4. The read flops and
  their load stay as they are.

Clocking
~~~~~~~~

The 23 counter flops hang on an ungated leaf of the output FIFO's group-3
tree, and never behind a unit clock gate. The leaves nearest the output
register can be those of read 4's slice or of lane 5, which are also group 3
but gated off outside their pass. On such a leaf the gate closes about eight
edges after the last read address, while the last word is taken at edge 17 at
the earliest, so the adds of the last words would be lost. The clear at START
would meet a closed gate as well. The ECO script therefore traces each new
flop's clock net back to its clock mux and stops if it meets any cell other
than a buffer or an inverter. The 16 copy flops hang on the register port's
tree, traced the same way to its mux. A leaf takes at most four new flops, to
keep its slew.

Scan chains
~~~~~~~~~~~

The new flops are scan flops. Register port flops may stand only at the head
of chain 0, ahead of its lockup latch, so the copy flops join the register
port's run there, which grows from 506 to 522 flops. That alone would make
chain 0 702 flops long against 686 in chains 1 to 3. Chain 0 therefore hands
the twelve core flops before its last one to chains 1 to 3, four each just
ahead of their last flop, by rewiring without moving a cell, and every
group-0 chain holds 690. Every chain keeps its last flop, so the wiring from it
to ``scan_out``, which the flow buffered and timed against the port budget,
stays as it was. A new scan link longer than 30 um that starts at a base flop
starts at a new buffer beside that flop, so the base net keeps a short load. The 23
counter flops join the group-3 chains after the chain flop nearest them,
spread so that the group's chains differ by at most one flop. Every group stays
within 5% of a quarter of the 11,053 scan flops. The ECO script writes the
chain description again from revision A's, in the same format.

ECO
~~~

The ECO script (``flow/eco_erased.tcl``) runs on the grade's routed revision A
database and writes revision B's into its own folder. Both grades run the same
script. It:

- removes the filler cells and adds the new cells at points near their loads,
  the registers under the names that synthesis gives them in the patched RTL,
  so that equivalence pairs them;
- legalizes with every base cell locked, so only the new cells take free
  sites;
- attaches the clock pins and scan enables and stitches the chains as above;
- repairs setup and hold with every base cell and every untouched base net
  held, so that only new cells and the nets that the ECO touched change;
- routes the new and changed nets, places filler cells again, and writes the
  database, DEF, netlist, SPEF and chain description, from which make streams
  the GDS.

No base cell is moved or removed. Each grade's sign-off configuration of
revision B holds the grade's own limits, and a frozen comparison against the
grade's revision A layout keeps the ports, pins, pin order, outline and
placement. Its goals allow no moved or removed cell and at most 500 added
cells, twice the 250 planned at most. Filler cells carry no signal pin, so the
comparison leaves them out. The reference for equivalence is the synthesized
patched RTL. Every target of the block holds for revision B as for revision A,
and the project's own checks, the shift simulation through every chain and the
BIST on the netlist run on revision B's layouts as well.

Derivative mre3
---------------

The derivative ``mre3`` is the block at ``READS`` = 3 with revision B's
function, for drives whose retry budget keeps three rereads. It holds 12
macros, nine ``fakeram7_2048x39`` and three ``fakeram7_256x32``, and is built
from scratch in an outline of its own at the 1.40 GHz grade alone. Its sector
time is that of the block, and ID reads 0x4D524513.

Make selects the derivative with ``READS=3`` and builds it in ``build/mre3``.
The RTL is revision A's with ``eco/rtl.patch`` and then ``mre3/rtl.patch``
applied to a copy. The testbench takes ``eco/tb.patch`` and then
``mre3/tb.patch``, which loads the case set in ``tests/cases/reads3`` and
instantiates ``mre3``, and the own benches' copies instantiate ``mre3`` too.
The flow runs the block's own scripts in a tree of its own, with
``mre3/settings.tcl`` in place of the block's settings and ``mre3/flow.patch``
for what the derivative changes in them. Revisions A and B build from files
that stay as released, so their layouts still come out as released.

The derivative's RTL patch changes only ``mre.v``. It names the top module
``mre3``, sets the default of ``READS`` to 3, since the bench elaborates the
top with its default parameters, and sets the scan group table for three
reads. We put the name in the RTL rather than only in the hand-off views, so
that every view from synthesis on carries it. The netlist, GDS, LEF and
Liberty that are shipped are then the ones that the bench, equivalence and LVS
checked, and a library can hold both blocks (the design review, finding R29).

Registers at three reads
~~~~~~~~~~~~~~~~~~~~~~~~

The register fields of reads 3 and 4 read 0:

- COUNT and MASKED of reads 3 and 4 (addresses 0x0B, 0x0C, 0x13 and 0x14);
- BIST_FAIL bits 14:9 and 19:18, while bits 8:0 carry the sample macros (bit
  ``3r+m`` for macro ``m`` of read ``r``) and bits 17:15 the parameter macros
  (bit ``15+r``);
- CAPTURE bits 4:3 (started) and 12:11 (overflow).

A read index of 3 or more is a bad index, and a START needs ``N`` from 1 to
3. Note that bit 16 of BIST_FAIL is read 1's parameter macro and can be set
(the design review, finding R27). The interface description gives the
register port's view in its section At three reads.

Scan groups
~~~~~~~~~~~

Revision A's group table puts slices 1 and 2 in group 1 and slices 3 and 4
in groups 2 and 3. At three reads slices 3 and 4 do not exist, and the groups
would hold about 2,460, 2,760, 1,130 and 1,410 flops, where each must be
within 5% of a quarter (the design review, finding R25). Stitching cannot
mend that, because a chain stays in its group. The derivative's table is
derived from the first synthesis at three reads, whose 7,782 flops include 25
in synchronizers that stay unscanned, so 7,757 are scan flops and a quarter is
1,939.25. Each unit's count includes its registered reset copy:

===============================  ================  =====
unit                             scan flops        group
===============================  ================  =====
register port                    474               0
capture                          145               0
slice 0                          1,279             0
BIST                             60                0
slice 1                          1,279             1
lanes 0, 1 and 2                 219, 210 and 210  1
slice 2                          1,279             2
sequencer                        471               2
lane 3                           210               2
median                           308               3
FIFO with the erasure count      1,193 (1,170+23)  3
lanes 4 and 5                    210 each          3
===============================  ================  =====

A first estimate (group 1 with slice 1, the median and lanes 0 and 1, group 3
with the FIFO, BIST and lanes 3 to 5) gave 1,898, 2,016, 1,960 and 1,883
flops, which put group 1 at +4.0%, inside 5% but with little room. No
assignment of the units is more even than 1.1%, and the table above is one of
those that keep capture and slice 0 in group 0 and each slice in a group of
its own. The placement stage
stitches the chains as in the block, and chain 0 starts with the 474 register
port flops and the lockup latch:

=====  =====  ======  ======  ==================
group  flops  offset  chains  flops per chain
=====  =====  ======  ======  ==================
0      1,958  +1.0%   0-3     489, 490, 490, 489
1      1,918  -1.1%   4-7     480, 480, 479, 479
2      1,960  +1.1%   8-11    490, 490, 490, 490
3      1,921  -0.9%   12-15   481, 480, 480, 480
=====  =====  ======  ======  ==================

Latency and sector time
~~~~~~~~~~~~~~~~~~~~~~~

The pass-2 pipeline has the same stages at any ``READS``, so the merge
latency is the 16 cycles of `Pipeline`_. Both passes still read one word of
every read per cycle, and the bench at three reads (``make bench READS=3``)
measured a sector of 12,346 cycles with ``mrg_ready`` held high, 8.81 us at
714 ps.

Size of mre3
~~~~~~~~~~~~

The first synthesis at three reads (``make synth READS=3``) gave 38,820
cells, macros included, with the first estimate of the group table, and
38,778 with the table above. That is well below the 52,000 cells planned at
``READS`` = 3:

===========================  ===============================
item                         first synthesis at three reads
===========================  ===============================
cells, macros included       38,778
flops                        7,782, of which 7,757 scanned
cells at scan size           6,148.5 um2
macros                       31,536.2 um2 (9 x 3,386.98 + 3 x 351.12)
===========================  ===============================

Floorplan of mre3
~~~~~~~~~~~~~~~~~

The outline and macro places are fixed numbers in ``mre3/settings.tcl``,
derived from the first netlist with its flops at their scan size. At 62% the
core needs (6,148.5 + 31,536.2) / 0.62 = 60,782 um2:

============  ===========================  =================================
item          size                         note
============  ===========================  =================================
core          302.130 x 201.420 um         5,595 sites by 746 rows, 3:2,
                                           60,855 um2, 61.9% at the floorplan
die           304.290 x 203.580 um         four rows (1.080 um) on every
                                           side, 61,947 um2
macro row     x = 1.080 to 273.13 um       12 macros, south edge at
                                           y = 35.888 um
logic strip   302 x 34.8 um                rows up to y = 33.9 um
east region   x = 273.13 to 303.21 um      full height, 26 um of rows
                                           after the 4 um halo
============  ===========================  =================================

The sample macros stand flush with the north edge in read order, read 0 in
the west, in back-to-back pairs, MX (pins west) then R180 (pins east), with an
8 um pin channel west of each pair, as in the block. The row's south edge is a
macro's height below the core's top edge (202.500 um), lowered to the next
whole track pitch of the pins. The left edges are at x = 9.080, 29.410,
74.100, 94.430, 139.120, 159.450, 187.780, 208.110 and 252.800 um, and macro 8
stands alone (MX).

Each parameter macro stands in MX (pins west) within its read's three sample
macros, between two 8 um channels, at x = 57.740, 122.760 and 236.440 um. Its
south edge is at y = 35.880 um, level with the sample row on the pins'
tracks, so its pins face the strip. Mirrored, its clock, enable and address
pins lie at the south end, next to the strip, and its read data above them.
Upright (R0), the clock pin stood 41 um up the macro's side, where no row
holds a buffer, and that net's slew reached 51.3 ps at SS in sign-off's
extraction. The first placement (``make place
READS=3``, ideal clocks) had the parameter macros at the north of the east
region. The placer then pulled every slice's estimator and correction east
toward them, and the worst path crossed about 250 um three times, from slice
1's BIST expect register by the parameter macros to its mismatch flop in the
strip. The block's first placement, for comparison, had a worst slack of
-30.8 ps. Every placement below ran at density 0.40 but the last:

==============================================  ===========  ============  ==========
parameter macros at placement                   worst slack  TNS           violating
==============================================  ===========  ============  ==========
north of the east region                        -742.5 ps    -2,703.7 ps   46
within their reads, flush with the north edge   -623.6 ps    -8,071 ps
within their reads, level with the sample row   -598.6 ps    -3,031.6 ps   25
the same at placement density 0.60              -497.2 ps
==============================================  ===========  ============  ==========

The 16.4 um between the halos above each parameter macro holds no rows. The
taps of such rows lay under the blockage of the next channel and failed
detailed placement, so the minimum row width is 17 um in the derivative
against 14 um in the block. That space carries only the supply grid.

The strip holds every read's slice, capture, the median, the register port,
BIST, the sequencer and the clock muxes. The east region holds the merge
lanes and the output FIFO by the merged pins. The placement density target is
0.60 (0.40 in the block), which keeps each read's units near their macros.
At 0.40 the estimators still drifted one read west, and the BIST mismatch
flops moved into the east region. At 0.60 the layout routed at +7.3 ps setup, and
at 0.50 at -84.2 ps. Global routing holds back 20% of each layer's tracks
(25% in the block), because the strip carries every west-east net. At 25% one
gcell at the top of the strip under sample macro 5 was one track over (16 of
15), and 20% left no overflow at the same slack.

The derivative's layout always takes the block's ECO stage after routing. The
routing stage repairs hold on global-route parasitics, which left one write
data pin of a sample macro 0.4 ps clear at FF in the flow's timing and
0.04 fs short in sign-off's. The ECO repairs hold on extracted parasitics.

Samples enter on the west edge within the strip, merged output leaves on the
east edge within the strip's height, and the register port, scan, clocks and
resets are on the south edge, with ``clk_core`` at the south centre. The
block's pin rules placed the pins at the first floorplan. They were written
from the first routed layout into ``views/mre3.pins``, which holds the 209 of
them, and are fixed from then on.

The power grid has the block's layers and straps, and the bumps lie on the
same 50 um alternating array over the derivative's die. Their feed points are
in ``signoff/mre3.bumps.toml``.

The clock tree has its root at the south centre pin. The four group muxes and
the register port mux stand side by side at the middle of the strip, north of
``clk_core``. The clock tree stage finds the strip's top from the macros that
touch the core's north edge, because the sample row reaches below the core's
centre here. Every macro's clock pin is at the foot of its channel, and a
buffer at the top of the strip drives it. The tree is built to 40 ps of slew
at SS in the builder's wire model, for at most 50 ps on the extracted tree:
the via stacks that the model leaves out added up to 5 ps on long nets. Each
macro buffer hangs from a trunk buffer beside its leaf's parent, and that
trunk buffer is a ``BUFx8``, whose small input loads the builder's net least.

Revision C of mre3
------------------

Revision C gives COMMAND operation 3 the meaning CLEAR and sets ID bits 7:4
to 2, so that ID reads 0x4D524523. It applies to ``mre3`` only, and is made in
metal alone on the derivative's base. The released bases of ``mre``
(revisions A and B, both grades) hold no spare cells and stay as released.

Need
~~~~

The drive's firmware polls STATUS from more than one task. DONE, REFUSED,
ABORTED and BIST_PASS stay set until the next START or BIST write, so a task
that polls later cannot tell a new event from an old one without starting a
command. With CLEAR, a task clears the four flags once it has read them. The
interface description gives the function in its section Revision C of mre3,
and the outcome of CLEAR against every other request in its collisions table.

Register port
~~~~~~~~~~~~~

In the base, one clear net (``command_clear``, a COMMAND write of START or
BIST) clears the four flags and also builds the send to the core
(``command_send = command_clear & ~status_busy & ~reset_seen``) and the refusal at
the write. Widening that net to CLEAR would send an idle block's CLEAR to the
core. The core refuses operation 3, so REFUSED would be set about four
``clk_cfg`` cycles later, and a START that another task wrote in that window
would be refused (the design review, finding R31).

The four flags therefore get a clear net of their own, ``flags_clear``, a
COMMAND write of START, BIST or CLEAR. The send and the refusal at the write
keep ``command_clear``, so they stay with START and BIST alone. Each flag
keeps its set terms ahead of the clear, so an end, abort or refusal at the
CLEAR's edge leaves its flag set. The change has three cones, all in the
``clk_cfg`` domain with its 5 ns period:

- the decode of operation 3 and the new clear net;
- the hold term of each of the four flags, which takes the new net;
- the read path of ID, in which bit 4 goes from 1 to 0 and bit 5 from 0 to 1.

Sized from the base netlist, they need about 10 to 20 gates and no flop.

The RTL change is ``mre3/revc_rtl.patch``, which make applies to a copy in
``build/mre3_revc`` after ``eco/rtl.patch`` and ``mre3/rtl.patch``. The
testbench change, ``mre3/revc_tb.patch``, follows the derivative's testbench
patch in the same way. It changes exactly the checks of the changed function
(operation 3, which no longer changes nothing, and ID's value) and adds checks
of CLEAR. It removes or loosens no other check, as the locked pending row
says.

Spare cells
~~~~~~~~~~~

A derivative's base layers are its costly masks. We put spare cells into
the base of ``mre3`` before those masks are fixed, so that the next change can be
made in metal alone, as it would be once the base masks were made. Revision C
is that change.

The base with spares is ``mre3`` as before, with the same level, locked
limits, outline, macro places and pin file. It is laid out, closed and signed
off again, and it supersedes the layout of release 1.5, which stays buildable
from commit daab491.

About 1% of the cells are spares, in clusters of 15. The placement stage
puts a cluster on every point of a 25 um grid that lies on a placement row and
outside the macros, their halos and the placement blockages, which it finds by
query of the rows, instances and blockages. The grid starts 4 um inside the
core's corner, so that the logic strip (302 x 32.8 um, up to y = 33.9 um)
takes two rows of clusters, at y = 5.1 and 30.1 um. With the east region above
the strip (x = 280.1 um, six points) that gives 30 grid clusters.

Every spare is LVT, which the Vt mix leaves free, at x1 drive (x2 for the
buffer), the smallest that the flow allows since it bars the xp sizes. A
cluster holds:

==========  =====  ====================
cell        count  width in the kit (um)
==========  =====  ====================
NAND2       4      0.324
NOR2        2      0.324
inverter    2      0.162
AOI22       1      0.540
OAI22       1      0.540
XOR2        1      0.648
BUFx2       1      0.270
flop        1      1.080
TIEHI       1      0.162
TIELO       1      0.162
==========  =====  ====================

That is 5.67 um of row, or 1.53 um2, a cluster. The register port stands in
the strip by the south pins, at about x = 229 to 248 um, since the floorplan of
the derivative moved it there from the east region. Two more clusters stand
at the centre of its status flops and at the centre of its read data flops,
which the placement stage finds by query of the register port's instances, so
that at least two clusters stand within 30 um of both (the design review,
finding R33). The floorplan check reports that distance on the placed layout.
The 32 clusters hold 480 cells, 1.1% of the placed cells, and about 49 um2,
which raises the utilization by less than 0.1 point, so the outline holds.
A change of the register port can also use the grid clusters at x = 205, 230
and 255 um in the strip, which stand within about 25 um of it.

The placement stage builds the spares as follows:

- They are created after global placement and legalized with the design.
  Their names start with ``spare_`` and name their cluster.
- A gate's inputs are tied to its cluster's TIEHI or TIELO, and the gate is
  dont_touch, so repair neither removes nor sizes it.
- The flop is left free for the clock tree builder. Its D is tied low and its
  clock pin joins the ungated tree of the domain around it, ``clk_cfg`` in the
  register port's area and ``clk_core`` elsewhere, so in shift it takes the
  group's scan clock. A change in metal cannot add a clock buffer, so a spare
  flop must already be a sink of the built tree.
- Spare flops are on no scan chain.
- Every spare output is unloaded.

The project's own checks that would count the spares exempt cells named
``spare_`` and nothing else, with that reason, and report how many they
exempted. These are the count of cell outputs that drive nothing (check of
the cell mix) and the count of plain flops outside the synchronizers
(floorplan check). The scan check counts only scan flops, so a spare flop
never enters its chains or the balance of its groups.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO script starts from the base's final routed database, after its timing
ECO stage, and writes the revision C database into a folder of its own:

- It maps the change onto spare gates of the nearest clusters, which it finds
  by query. The register port's access and address decodes are the base's
  own gates where it finds them on the ports' buffer trees below M5, and
  otherwise spare gates as well, fed from the ports at nets below M5.
- The base cells that the change replaces keep their place and inputs, and
  their outputs are left unloaded. The ECO writes a list of them, and the own
  checks exempt them by that list, with that reason.
- Spare inputs leave their tie cells for the new nets.
- Only the changed nets are routed, on M2 to M4, with every other net held.
  In a routing session of its own, every other net becomes special, with its
  wires and vias as fixed shapes, and the changed nets' wiring from that
  session is spliced into the edited layout.
  Without the hold an incremental route also moves neighbouring nets and the
  clock trunks (revision B at 1.40 GHz: 347 nets routed again by sign-off's
  count, against the 318 of its ECO), which would shift the tree slew and the
  arrivals given to the chip (the design review, finding R32).

No cell is added, removed, moved or resized, the fill stays, and the clock
tree is unchanged in cells and wires. V4 to M9 are unchanged, since they
carry the clock trunks (M5 to M7) and the grid's straps (M5 to M9). Only
signal wires and vias on M1 to M4 change. Note that no hold buffer can be
added either, so hold on a changed path rests on the spare gates and wires
that the ECO uses. The kit has no antenna diode, so antenna rules are met by
routing, as in every layout so far.

The reference for equivalence is the synthesized revision C RTL.

Sign-off
~~~~~~~~

Revision C signs off as the level ``mre3_revc``. Its configuration,
``signoff/mre3_revc.toml``, includes the locked ``signoff/mre3_revc.limits.toml``,
which holds ``mre3``'s limits. Its [frozen] table starts from the base's final
database. It keeps the ports, pins, pin order, outline, placement, base layers
and clock tree, and holds the layers V4 to M9. The goals of the ECO are no cell
added, removed, moved or resized, and no more nets routed again than the
ECO's list of changed nets. The faults planted for the bench are:

- a CLEAR that sets REFUSED;
- a CLEAR that clears BUSY;
- operation 3 ignored;
- ID left at revision 1.

Every target of the block holds for revision C as for the base. The own
checks, the shift simulation through every chain and the BIST on the
netlist run on revision C's layout and netlist.

Low-power layout of revision B
------------------------------

The level ``mre_low_power`` is revision B at 1.40 GHz, with revision B's
function, ID and top module, laid out again from synthesis. Its RTL is
revision B's with one more patch, ``low_power/rtl.patch``, which changes the
clocking of registers and nothing else. Every port, register, latency, reset
and collision is that of revision B, and the testbench is revision B's.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

In revision B's merge pass the unit gates stop the estimator, median, capture
and BIST. The sequencer, the FIFO, the register copies and the slices' banks
that load once a segment or in one pass alone are still clocked at every edge,
and most of them hold in that pass. The level puts each such bank of at least
8 flops behind a gate of its own. The gates are ``mre_clock_gate`` instances
named ``u_lp_gate_*``, and each enable is a wire ``lp_enable_<bank>`` in the
module that holds the bank.

==========================  ==============================================  =====  =============  =====================================
gate                        bank                                            flops  clock          enable
==========================  ==============================================  =====  =============  =====================================
u_lp_gate_fifo_entry        ``storage[k]``, one gate per entry k            48     group 3        ``in_valid & (tail == k)``
u_lp_gate_seq_command       ``run_bist``, ``run_n``, ``ta_threshold``,      15     group 2        ``rst | grant``
                            ``drop_fraction``
u_lp_gate_seq_count_copies  ``result_counts``, ``result_started``,          77     group 2        ``(state == STATE_DRAIN) &``
                            ``result_overflow``, ``result_bad_index``,                            ``~capture_busy & ~run_bist``
                            ``result_unstarted``
u_lp_gate_seq_cycles_high   ``cycles_high``                                 16     group 2        ``grant | cycles_carry``
u_lp_gate_seq_masked        ``masked``, ``result_segmap``                   301    group 2        ``(grant & start_ok) | (|mark)``
u_lp_gate_seq_segment       ``segment``                                     8      group 2        ``rst | (state == STATE_DRAIN) |``
                                                                                                  ``(state == STATE_SETTLE) |``
                                                                                                  ``(((state == STATE_FIRST) | issue)``
                                                                                                  ``& (position == 23))``
u_lp_gate_param_data        ``param_port_data``, one gate per read          32     read's group   ``bist_active | entry_write``
u_lp_gate_entry_buffers     ``buffer0`` and ``buffer1``, one gate per read  54     read's group   ``entry_load``
u_lp_gate_result_copies     the register port's result copies and           446    register port  ``rst | finish``
                            ``bist_fail_copy``
==========================  ==============================================  =====  =============  =====================================

The 38 gates on the group clocks serve 1,951 flops, and the one on the
register port's clock serves 446.

- Each enable is exactly the OR of the bank's load conditions as revision B's
  RTL writes them, so every register takes the value that it takes in
  revision B at every edge. Each register keeps its own load condition under
  the gate.
- A bank with a synchronous reset has its domain's reset in the enable, as the
  unit gates have, so the reset reaches it.
- Each enable comes from registers through a few gates, because the gate's
  clock arrives ahead of its flops' clocks.
- Every new gate takes an ungated group clock or the register port's clock,
  never the output of another gate. The entry buffers sit behind the pass-2
  gate in revision B. Their gate takes the slice's group clock instead, and
  since the pass-2 enable holds every entry load, they load at the same edges.
- The test enable is ``scan_en``, so in shift every gate is open and every
  flop shifts, as in revision B.

Some banks stay on ungated clocks:

- The macro clocks. The macro model charges every clock edge whatever the chip
  enable, and a gate in front of a macro would lengthen the latest branches of
  the tree.
- Banks that load at every edge in revision B's RTL, such as the macro input
  registers, the read path and pipeline registers and the sequencer's
  ``mark_index``. They have no load condition that a gate could take without
  changing what they hold.
- Banks that load in nearly every cycle of the merge pass: the FIFO's output
  register, pointers and fill level, the credits and the erasure counter.
- The register port's read data, threshold and command words, whose loads
  depend on the ``cfg_`` inputs rather than on registers.
