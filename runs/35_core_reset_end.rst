Core reset at the end of a command: the mend and every layout again
===================================================================

A core reset that came just after the end of a run or a BIST was reported
as ABORTED, and the register port kept the previous command's copies, in
every level. We mended the RTL, added a bench that shows the fault, laid
out every level again from the mended RTL and signed each off. The layouts
were built at four flow threads in the working checkout (``make
layout-revision-a revb-gds`` for both grades, ``make READS=3 layout`` and
``revc-layout``, ``make LEVEL=mre_low_power layout``), and the sign-off
runs are ``make signoff`` of each level with ``SIGNOFF_RECORD=--record``.

Cause
-----

Two crossings raced. The sequencer cleared its done level in its reset
branch, three ``clk_core`` edges after the core reset level rose, and the
register port gave the synchronized reset priority:
``finish = outstanding & done_seen_low & done_seen & ~reset_seen`` and
``abort = status_busy & reset_seen``. When no ``clk_cfg`` edge fell between
the two rises, the port saw both at once and aborted, and when the done
level fell before any ``clk_cfg`` edge sampled it, the port never saw it.

Fix
---

- The sequencer keeps its done level through a core reset and lowers it at
  the first edge after the reset (one flop, ``reset_before``, holds the
  reset of the edge before). The results carry no reset already.
- The register port aborts one ``clk_cfg`` edge after it sees the core
  reset level (``reset_late``), and a done level seen low and then high by
  that edge ends the command with DONE. The extra edge is needed because a
  BIST can end at edge 3 of the reset, one ``clk_core`` cycle after the
  reset level rises at edge 2, so the done level can trail the reset level
  by one core cycle.
- Revision B's ECO builds the ERASED copy's load from the same finish term,
  without the reset (``flow/eco_erased.tcl``).

With edge 0 the first ``clk_core`` edge that samples ``rst_core_n`` low, a
run whose last merged word is taken at edge 2 or earlier, and a BIST whose
last edge is edge 3 or earlier, now end with DONE and their copies. No
merged word is taken from edge 3 on, and the sequencer is in reset from
edge 4. The interface description gives the boundary in STATUS and in the
collisions table, and the specification the mechanism in Commands.

The bench
---------

``tb/reset_end_tb.sv`` (``make reset-end``) captures N full rereads, starts
a run, holds word 6,143 back and lets it be taken at an edge L chosen in
advance, and puts edge 0 of a core reset at L + k for k from -3 to +6. It
does the same after a BIST, at S + k for k from -5 to +3, where S is the
first edge that samples ``smp_ready`` high again. Each trial resets the
register port first, so an aborted command reads 0 in every result
register, and a run that ends must read the copies of a reference run
without the reset. Eight ``clk_cfg`` phases of L and S, spread over the
5 ns cycle, give 168 trials, in 4 to 6 s a level.

================================  ===================================  ==============
RTL                               run trials ABORTED where DONE is     result
                                  due, of 80
================================  ===================================  ==============
revision B before the mend        k = -2 to between +1 and +5 by       84 of 168
                                  phase (+6 at 666 ps); BIST k = -4,   missed
                                  -3 at every phase, to +3 at two
revision B, mended, 714 ps        none                                 168 of 168
revision B, mended, 666 ps        none                                 168 of 168
mre3, revision C, low-power       none                                 168 of 168
================================  ===================================  ==============

``make test-reset-end`` runs the bench on a copy of each level's RTL with
``tests/cases/reset_end_bad/rtl.patch``, which takes the mend out again, and
passes only if the bench fails. The locked testbench passed 20 of 20 on the
mended revision B's RTL.

Layouts
-------

Revisions A and B of both grades and the low-power layout came out of the
flow with every target met. Revision B's ECO added 250 cells (39 registers,
9 hold cells) at 1.40 GHz and 246 (39, 6) at 1.50 GHz, and moved, resized
or removed none. Every final netlist proved equal to its RTL.

``mre3``'s base did not. Its global placement drew the OR and AND gates of
read 1's BIST compare up towards the sample macros' upper data pins, over
the macro row, which has no rows, and legalization set them in the east
logic column at x = 277 um, 138 um from the slice. After the clock tree the
compare path missed setup by 558 ps, repair brought it to -200 ps and the
routed base to -17.8 ps, and sign-off's slack group on the base read
-22.2 ps on one path through 15 repeaters::

   Startpoint: g_read[1].u_slice.u_sample1.u_macro
   Endpoint: g_read[1].u_slice.bist_mismatch[1]$_DFF_P_
   -0.0222   slack (VIOLATED)

A higher area price in the setup repair of the ECO stage gained nothing, since
the path's length comes from the placement. In the derivative's tree the
place stage now moves every cell that global placement leaves over the macro
row straight down into the strip before the stitch and legalization (574
cells). From the clock tree stage on, the worst setup path began at -85.6 ps
and ended at -11.7 ps, and the routed base met setup by +33.1 ps at SS and
hold by +9.8 ps at FF in the flow's report.

Revision C's ECO then stopped on the new base: timing repair had remapped
and rebuffered the register port's decodes, so the AND2 of ``cfg_addr[0]``
and the inverted ``cfg_addr[1]`` no longer existed, and every net of
``cfg_we``'s buffer chain had wires on M5. The ECO now looks for each
decode gate over a port's whole buffer tree and takes it where it is unique
and below M5, builds the decode from spare gates otherwise, and taps a port
on the nearest net below M5 through buffers and inverters where its chain
reaches M5. It used 28 spare gates in clusters 08, 09, 10, 30 and 31,
replaced one inverter and changed 54 nets with 419.9 um of wire on M2 to
M4, against 22, 3 and 50 on the earlier base. Revision C's goal on rerouted
nets follows the ECO's list (54).

Sign-off
--------

Each level's ``make signoff`` ran with ``SIGNOFF_RECORD=--record``, so
runs/signoff.csv takes its rows and the record check had nothing to
compare. The first run of revision B at 1.40 GHz, without ``--record``,
passed every check but the record one::

   fail wire_length_um: 5.1966e+05, recorded as 5.0461e+05 (within 1.01e+04)

since its recorded wire length belonged to release 1.3's layout. The same
layout then signed off with ``--record``.

=========================  ========  ================================  ==============  ===========
design                     commit    verdict                           setup at SS,    hold at FF
                                                                       func / shift
=========================  ========  ================================  ==============  ===========
``mre`` B, 1.40 GHz        063d55a   SIGNOFF PASS, 31 passed           +19.1 / +784.4  +7.1 ps
``mre`` B, 1.50 GHz        fa1fb35   SIGNOFF PASS, 31 passed           +11.9 / +799.3  +8.8 ps
``mre3`` base              073a149   SIGNOFF PASS, 30 passed           +37.3 / +643.9  +7.1 ps
``mre3_revc``              073a149   SIGNOFF PASS, 31 passed           +37.3 / +644.0  +7.1 ps
``mre_low_power``          feb1600   SIGNOFF PASS, 30 passed           +23.5 / +784.8  +6.7 ps
=========================  ========  ================================  ==============  ===========

Every goal passed, the low-power layout's cells' power among them
(31.57 mW, at most 33), and every planted fault was caught. Revision B's
frozen check passed with 0 cells moved, removed or resized, 250 and 246
added, and revision C's with 0 cells added and 54 nets routed again. After
each sign-off the own checks passed on the same layout and ``make
reset-end`` on the level's RTL. The README gives every figure.

``.ci/run`` passed on a clean clone of commit 073a149, the last commit
that changes anything but documents and recorded figures, in 32 min 56 s.
The bench at every pair of periods and offsets passed 120 of 120 on
revisions A and B there, and the end-of-command bench passed on every
level with its bad case failing.

What was not run
----------------

- No release was run: the bench at every pair of periods and offsets, the
  closure report, the early sign-off on each placement, the drop maps and
  the release bars were not run on these layouts. CI runs the bench at every
  pair on the RTL.
- Revision A of either grade was not signed off on its own. It is revision
  B's base, and its release 1.2 digests no longer match, so a release of
  revision B signs it off again.
- The layout picture of the README was not made again.
