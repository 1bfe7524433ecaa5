Multi-read defect repair engine: known weaknesses
=================================================

The block ``mre`` is released as revision B in two speed grades, 1.40 GHz and
1.50 GHz (release 1.3). The three-read derivative ``mre3`` is released as a
base with spare cells, and its revision C (``mre3_revc``) as a metal-only
change on that base (release 1.6, signed off again in release 1.7). The
low-power layout of revision B at 1.40 GHz (``mre_low_power``) is released
in release 1.8. Every level was then laid out again from the RTL with the
core reset mend and signed off with SIGNOFF PASS (runs/35), and no check
fails on any of them. The weaknesses below stand all the same, with the
figures of those runs where they changed.
Each entry says what the weakness is, why it stands, and which run shows it.
Figures marked (est.) rest on the SRAM macros' typical-only view.

mre, revision B of both grades
------------------------------

- Setup margin. Functional setup at SS is +11.9 ps in the 1.50 GHz grade and
  +19.1 ps in the 1.40 GHz grade on the layouts with the core reset mend,
  against +24.7 and +37.9 ps in release 1.1. The clock tree stage's setup
  repair takes another course with each change of the netlist or the scan
  clock entry, and we read the spread as that repair's. Revision B's ECO
  left both figures as they were. Shown by
  `runs/14 <../runs/14_scan_clock_entry.rst>`__ and
  `runs/35 <../runs/35_core_reset_end.rst>`__.
- Group clock muxes. They stand at y = 89.5 um, at the top of the logic
  strip, where the clock tree stage means to place them near its middle
  (about 46 um). The stage looks for the strip's top among macros whose
  south edge lies above the core's centre, finds none, and sets the muxes
  inside the macro row, from where the legalizer drops them under the
  halo. Revisions A and B keep their trees as released, and only the
  low-power layout takes the corrected query. Shown by
  `runs/14 <../runs/14_scan_clock_entry.rst>`__ and
  `runs/32 <../runs/32_low_power_levers.rst>`__.
- Sign-off's equivalence is not a full proof. Its rtl check rests 144 of
  34,333 compare points at 1.40 GHz on random cycles, as a note of that
  check in the sign-off run of runs/35 says (143 of 34,327 and 153 of 34,327
  in release 1.3). Our own
  equivalence job proves the routed netlist equal to the patched RTL. Shown
  by `runs/18 <../runs/18_release_1_3.rst>`__ and
  `runs/35 <../runs/35_core_reset_end.rst>`__.
- Base cells held. The plan forbids only moving or removing a base cell,
  so base cells may be resized, but the ECO holds every base cell during its
  repair. None needed a resize in the released layouts. Shown by
  `runs/17 <../runs/17_eco_revision_b.rst>`__.
- Fill not compared. Filler cells are laid again wherever new cells went,
  and sign-off's frozen check leaves fillers out, because they carry no
  signal pin. The specification, section ECO, and revision B's sign-off
  configuration say so, and the frozen check of the release run passed on
  that basis (`runs/18 <../runs/18_release_1_3.rst>`__).
- Cell count below the plan. Revision B has 64,695 placed cells at 1.40 GHz
  and 64,417 at 1.50 GHz, below the planned 80,000, although ``READS`` is
  at the top of its range. No logic was added to reach that size. Shown by
  `runs/01 <../runs/01_first_synthesis.rst>`__ and
  `runs/35 <../runs/35_core_reset_end.rst>`__.
- Utilization figure. Sign-off's utilisation_pct reads 182.7, because it
  counts only the rows outside the macro area. No limit judges it. The
  README has stated it since release 1.0
  (`runs/08 <../runs/08_release.rst>`__), whose record does not quote it.
- No spare cells. Revisions A and B hold none, so a change to ``mre``
  cannot be made in metal alone. It needs new cells and new base masks, as
  revision B did (250 and 246 cells added on the mended revision A). Shown by
  `runs/17 <../runs/17_eco_revision_b.rst>`__.

mre3, base with spare cells
---------------------------

- Hold margin. Hold is +7.1 ps at FF in both modes (runs/35). The timing ECO stage
  repairs hold to a margin of 5 ps, which was set from the 4.7 ps by which
  sign-off's extraction read hold lower than the flow's on release 1.5's
  layout. Shown by `runs/25 <../runs/25_mre3_closure_hold.rst>`__ and
  `runs/27 <../runs/27_mre3_spare_base.rst>`__.
- Insertion delay. The tree built to 40 ps puts the insertion delay of the
  scan clocks at up to 334.4 ps at SS (est.), against the limit of 380 ps.
  Shown by `runs/35 <../runs/35_core_reset_end.rst>`__.
- A spare flop as the earliest sink. A spare flop is a sink of the tree like
  any other, and ``spare_26_flop`` is the earliest sink of ``clk_core`` at
  SS, so it sets the skew (34.1 ps). Shown by
  `runs/35 <../runs/35_core_reset_end.rst>`__.
- Cells over the macro row. The derivative's global placement can draw the
  gates that read a sample macro's upper data pins over the macro row, and
  legalization then sets them where it finds room, which was the east logic
  column on the base made from the mended RTL (a setup miss of 22 ps in
  sign-off). The derivative's tree moves such cells down into the strip
  before legalization, a rule that the blocks of five reads do not have.
  Shown by `runs/35 <../runs/35_core_reset_end.rst>`__.

mre3_revc, revision C
---------------------

- ECO script tied to its base. Revision C's ECO script takes the register
  port's decodes where it finds them as gates on the ports' buffer trees,
  and builds the others from spare gates, as it did on the base made from
  the mended RTL. The status flags' next states, the read data flops and
  every net that it rewires must still stand below M5, and on another base
  it can stop on any of them. Shown by
  `runs/35 <../runs/35_core_reset_end.rst>`__.
- More spare gates than planned. The change uses 28 spare gates where the
  plan expected 10 to 20 (the specification, section Revision C of mre3).
  The base's read value nets of ID bits 4 and 5 run on M5 and M6, which the
  ECO may not change, so the change is made at the read data flops instead.
  Shown by `runs/28 <../runs/28_mre3_revc_eco.rst>`__ and
  `runs/35 <../runs/35_core_reset_end.rst>`__.
- Skew moved by the ECO. The own clock check reads the same tree slew
  (40.0 ps) and insertion delay (334.4 ps) before and after the ECO, but a
  shift skew 0.1 ps lower (47.3 against 47.4 ps), from the extraction of the
  rerouted nets beside the tree. Shown by
  `runs/35 <../runs/35_core_reset_end.rst>`__ and the design review, finding
  R32.

mre_low_power, the low-power layout of revision B
-------------------------------------------------

- An enable broader than its load conditions passes every check. Each
  gated register keeps its own load condition under the gate, so an enable
  stuck at 1 changes no register. The equivalence with revision B's RTL
  reads the gate as an enable and passes, the bound assertions check only
  that a bank holds while its enable is low, and the bench passes. Only the
  power figure would show it. In the first mutant run three such mutants
  survived, and sign-off's prover set them aside as changing no output once
  it could read the design. Shown by
  `runs/33 <../runs/33_release_1_8.rst>`__.
- A bypass-only fault of the FIFO's enables is invisible at the ports. An
  entry enable that drops only the write of a bypassed word changes a
  storage entry that is never read, so the bench cannot catch it and the
  equivalence job alone does. Shown by
  `runs/33 <../runs/33_release_1_8.rst>`__.
- The sizing stage recovers little. It saves 0.29 mW, 0.18 mW of it for
  6.8 ps of setup at SS, since most cells were already at their smallest
  drive. Shown by `runs/32 <../runs/32_low_power_levers.rst>`__.
- The clock slew check's bad case is marginal. Its weakened leaf buffer
  reads 51.8 ps against the limit of 50 ps on the level's layout, and the
  block's bad case no longer fails there, since its leaf drives a single
  register in this tree. Any new tree needs the case checked again. Shown
  by `runs/33 <../runs/33_release_1_8.rst>`__.
- Copies that follow the level's RTL. The latency check's bad case, the
  carry bad case of the gating checks and the planted FIFO fault are
  patches on the level's RTL, and each must be made again if the level's
  patch changes the lines they touch.
- The power figure covers the merge pass alone, from a simulation without
  cell delays, so it leaves out pass 1 and glitch power, and the macros'
  share rests on an estimate (est.). Shown by
  `runs/31 <../runs/31_low_power_measurement.rst>`__.
- The 1.50 GHz grade has no low-power layout. Revision B's layout of that
  grade stays as released.

Testbench
---------

The block's testbench, in both grades:

- The end-of-command reset bench sets its phases by stretching time. To put
  the last merged word or a BIST's end at a chosen point of the ``clk_cfg``
  cycle, it lengthens one low half of ``clk_cfg`` once while the register
  port only waits for the command to end, so ``clk_cfg`` is not periodic in
  those trials. It covers eight phases at one ``clk_core`` period a grade,
  and no run at 626 or 800 ps. Shown by
  `runs/35 <../runs/35_core_reset_end.rst>`__.
- BIST length in a window. test=bist accepts a BIST that takes from 20,480
  to 21,080 ``clk_core`` cycles from its acknowledge to DONE seen, so neither
  the length that the specification gives (section Speed grades) nor the
  extra cycles after a sample word taken near the acceptance are checked to
  the cycle. The extra cycles stand in the specification from the capture
  unit's RTL (its busy term and the sequencer's wait for it); no bench of the
  project counts them.
- Surviving mutants. Seven mutants survive that no port test can show in a
  simulation without delays. A gate-level check with delays, or the shift
  simulation, could show the clock and scan ones. Shown by
  `runs/04 <../runs/04_mutants.rst>`__.
- Late result copies. The testbench does not see a result register that is
  copied one or a few ``clk_cfg`` cycles after the others, since the rules
  that it checks do not predict the copy edge. Lags up to 12 cycles on CYCLES
  and 8 on CAPTURE passed test=registers. Shown by `runs/13
  <../runs/13_end_of_run.rst>`__.
- Branches never seen to fail. Two branches of the end-of-run check (a value
  that is neither copy, and a read after DONE that is not the new copy) have
  not been seen to fail. Shown by `runs/13 <../runs/13_end_of_run.rst>`__.

Revision B's testbench patch (eco/tb.patch), as run in release 1.3
(`runs/18 <../runs/18_release_1_3.rst>`__):

- A counter that is not cleared at START is caught only where the run before
  had erasures (test=bist and test=stalls).
- The model's ERASED counts the flags of the words that the bench already
  checks, so it is no independent model of the counter.
- ERASED bits 31:16 are checked only at reset and in the register sweep.
- test=handshake has no ERASED check.

The derivative's testbench copy (mre3/tb.patch), which the base and revision
C share:

- BIST_FAIL is not checked bit by bit. The own BIST fail map bench does it,
  on the RTL and on the final netlist, one macro at a time, with bit 0 of
  the macro's read data stuck at 1 as the fault. Shown by
  `runs/26 <../runs/26_release_1_5.rst>`__ and the design review, finding
  R27.
- Surviving mutants. The four survivors (15, 97, 101 and 104) change no port
  under inputs that the specification allows, in the base and in revision C
  alike. Shown by `runs/23 <../runs/23_mre3_registers_within_reads.rst>`__.
  The base and revision C keep 29 of 30 and 17 of 20 in the sign-off of
  release 1.6 (`runs/29 <../runs/29_release_1_6.rst>`__), whose record does
  not list the survivors.
- Scan clock mux at gate level. The own shift bench ties ``clk_core`` low,
  so a scan clock mux that passes ``clk_core`` in shift (survivor 15) is not
  seen at gate level. Shown by
  `runs/23 <../runs/23_mre3_registers_within_reads.rst>`__.
- No bad-index word arrives in the cycle that a START is accepted. Shown by
  `runs/23 <../runs/23_mre3_registers_within_reads.rst>`__.
- The fixed ID and CAPTURE values tie the testbench copy to ``mre3``. Shown
  by `runs/23 <../runs/23_mre3_registers_within_reads.rst>`__.

Revision C's testbench patch (mre3/revc_tb.patch), as run in release 1.7
(`runs/30 <../runs/30_release_1_7.rst>`__, and the design review, finding
R31, for its planted faults):

- Existing tests changed. The patch realigns five accesses by one
  ``clk_core`` cycle and adds refused commands and one wait in existing
  tests, so that they still end as before after the new CLEAR accesses. No
  check was removed or loosened beyond the operation 3 and ID checks.
- A register port reset during a CLEAR's handshake has the outcome of a
  reset alone, so only one planted fault is specific to that case.
- Bench-side checks never seen to fail. The timing checks that release 1.6
  listed (a late access, a wrong request edge, reading trials that disagree,
  and ``smp_ready`` and THRESHOLD after a register port reset during a CLEAR)
  now fail on bad copies of the testbench (``make READS=3
  revc-test-bench-checks``). Others have still not been seen to fail,
  although an input could make each of them fail: in the BIST end trials,
  BUSY falling with DONE, a BIST that is not running, ``smp_ready`` still low
  and STATUS after the START written during the BIST; elsewhere, a missing
  ``clk_cfg`` edge, a flag already set at the first read, a flag not seen in
  40 cycles, a CLEAR too early for the edge before, the run end's third-edge
  and copy checks, and in the reset-during-CLEAR case the first sampled
  reset edge, the acknowledge after the last low sample and STATUS after the
  reset.
- CLEAR at a BIST's end. The CLEAR is aimed at the edge where DONE is set,
  found by two reading trials, and the trials must agree. On a correct
  design a CLEAR one edge earlier gives the same outcome, so that the CLEAR
  falls on the edge itself rests on the agreeing trials and on the planted
  faults that it catches. ABORTED cannot be set before this CLEAR, since a
  core reset would cut the BIST short, so it is checked only as staying
  clear. The failing case takes the nine sample macros failing on the upset
  row of the macro model, and no parameter macro fails there.
- At the pair 0.660 ns and 1.75 ns, edges of ``clk_cfg`` and ``clk_core``
  fall in one time step every 33 ``clk_cfg`` cycles, and the run-end check
  then accepts DONE one edge earlier.

Flow and hand-off
-----------------

These apply to every released design.

- OpenSTA warnings in the shift views. Each shift SDC holds SE of every
  clock gate at 0 against the 1 that ``scan_en`` propagates, and OpenSTA
  warns once for each of those pins (STA-1521). The hand-off check accepts
  exactly those warnings, but a chip team's flow that fails on warnings
  must allow them, and a timer that passes the rising edge through a gate
  held open would not need the case at all. Shown by
  `runs/34 <../runs/34_handoff_gated_registers.rst>`__.
- Glitches on clocks and resets. The equivalence job leaves them unchecked,
  because the rule that checks them had to be switched off for a design with
  six clocks. Shown in the tools notes, section Equivalence
  (`tools/README.rst <../tools/README.rst>`__).
- Undecided seeded faults. Faults seeded into a final netlist far from the
  ports end undecided rather than failing with a trace. The job fails on
  them, since only a proof passes, but gives no trace. On ``mre`` two of
  three did so for release 1.0 (`runs/08 <../runs/08_release.rst>`__). On
  ``mre3`` the same three kinds (an output FIFO bit, a correction pipeline
  bit, a gate before the sequencer's SEGMAP result) ended undecided at
  300 s, the FIFO bit at 1500 s too, and only a register port fault gave a
  trace. On revision C a fault in the CLEAR decode ended undecided at 300
  and 1500 s, while a fault in the ID read gates and one in the FIFO gave
  traces. Shown in the tools notes, section Equivalence
  (`tools/README.rst <../tools/README.rst>`__), from ``make READS=3
  equiv-faults`` and ``revc-equiv-faults``, which are not part of CI or the
  release.
- Typical-only SRAM view. The SRAM macros have one typical view, so every
  macro figure is an estimate: the macro read and write paths, the arrival
  at the macro clock pins (the latest sink of each insertion delay in the
  README's targets), the macros' power and their share of the static drop. The
  constraints derate the macros by 10% instead of 5% for that reason. Shown
  by `runs/14 <../runs/14_scan_clock_entry.rst>`__ and the integration
  notes, section Estimates.
- Empty macro cells. The GDS holds the macros as empty cells for the chip's
  merge, which must fill them. Shown by `runs/08 <../runs/08_release.rst>`__.
- Equal SPEF corners. The kit has one set of extraction rules, so the
  hand-off SPEF files of the minimum and maximum RC corner are equal. The
  sign-off run saw the same wire capacitance at all three corners. The
  integration notes, section Hand-off files, give this from the release 1.2
  run (`runs/16 <../runs/16_release_1_2.rst>`__), whose record does not
  quote it.
- Pessimistic hand-off models. The Liberty models are up to 14.4 ps more
  pessimistic than the flat netlist at SS, on the register port's input
  setup (``cfg_addr``, ``cfg_req`` and ``cfg_wdata``), and 7 to 10 ps at TT
  and FF. Shown by the release 1.7 run
  (`runs/30 <../runs/30_release_1_7.rst>`__) and the integration notes,
  section Models against the flat netlist.
- Optimistic hand-off models within the bar. Every model is up to 2.7 ps
  more optimistic than the flat netlist on some hold check (3.3 ps in
  release 1.7), most in revision C at SS (``cfg_addr`` through the decodes
  that the ECO built on spare gates).
  The hand-off check fails only above 5 ps. The models are written by the
  place-and-route tool's timer, which calculates some nets' delays
  differently from OpenROAD's timer that times the flat netlist, and a model
  written by OpenROAD from the DEF, tried once, was far more optimistic.
  The integration notes ask a chip that times the block by its models to
  keep 3.3 ps more hold margin at its ports. Shown by the release 1.7 run
  (`runs/30 <../runs/30_release_1_7.rst>`__), by
  `runs/34 <../runs/34_handoff_gated_registers.rst>`__ and the integration
  notes, section Models against the flat netlist.
- Clock gates in the hand-off check. The plain timer passes no rising edge
  through a clock gate whose test enable is held at 1. The hand-off check
  therefore cuts each gate's test enable from ``scan_en``, holds it at 0,
  and times the registers behind the gates as sign-off does. Shown by
  `runs/08 <../runs/08_release.rst>`__ and
  `runs/15 <../runs/15_handoff_sdc.rst>`__.

Not run for the releases, as each run record lists:

- A chip-level LVS of the LVS netlist against a GDS with the macros filled
  in (`runs/30 <../runs/30_release_1_7.rst>`__).
- The equivalence job's seeded faults on revision B
  (`runs/18 <../runs/18_release_1_3.rst>`__). They ran once on ``mre3`` and
  revision C, outside the release (the tools notes, section Equivalence).
  The script that seeds them stops on a missing instance, pin or cell, and
  ``make test-seed-fault`` holds it to that in CI.
- The closure report of revision B (`runs/18 <../runs/18_release_1_3.rst>`__).
- The sign-off of revisions A and B after release 1.3. Their layouts were
  rebuilt and found equal to release 1.3's, byte for byte
  (`runs/30 <../runs/30_release_1_7.rst>`__). Sign-off's power check ran
  on them alone.
- CI on the commits after ae60844. CI passed at release 1.7's commit
  (10df7c6) in 36 min 7 s beside the release run, and at ae60844 in
  22 min 25 s. The commits after it change documents and the tools notes.
