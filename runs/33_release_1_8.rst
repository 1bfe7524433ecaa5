Release 1.8: the low-power layout of revision B
===============================================

We ran ``make LEVEL=mre_low_power release`` in one clean clone of commit
eb6fc5e with build/ empty, at four flow threads. It built the level
``mre_low_power`` from synthesis through routing, the sizing stage and the
own clock check at SS, signed it off with ``--record`` and ran its own
checks. The release steps followed: the floorplan check and its bad case,
the routed-flow gate's bad case, the equivalence proof of the final
netlist, the hand-off views with their check, bad case and IR reports, the
closure report, the layout picture, the early sign-off, every own check's
bad case, and the gating checks with their bad cases. Beside all this, every
earlier released layout was rebuilt and its DEF and GDS digests compared
with release 1.7's, and revision B's hand-off views were built from its
rebuilt layout. Last came the comparison of the level's abstract with
revision B's and the level's release bars.

Verdicts
--------

===================  ==================================  ==========================
design               ``make LEVEL=mre_low_power          ``signoff run --release``
                     signoff``
===================  ==================================  ==========================
``mre_low_power``    SIGNOFF PASS, 30 passed, recorded   SIGNOFF PASS, 31 passed
===================  ==================================  ==========================

The ``make signoff`` run recorded its figures (``--record``) into
runs/signoff.csv, which gains the level's 17 rows, so its record check had
nothing to compare. The release bars then held those figures (record 19 of
19). ``make LEVEL=mre_low_power release`` exited 0 after 2 h 9 min 57 s.
Every goal passed, the cells' power among them, and sign-off caught all
three planted faults, revision B's two and the level's FIFO enable.

The last lines of the release bars:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1297 s
   PASS  ir           2 of 2 items passed, 1512 s
   PASS  mutants      2 of 2 items passed, 1990 s
   PASS  drc          3 of 3 items passed, 2114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 153 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mre_low_power: 31 passed; not applicable: frozen, antenna, levels

The own checks passed on the final layout: the clock check at every corner
and mode, cells (SLVT 4.74%, hold buffers 2.45% of cell area, no output
that drives nothing), scan (125 items, chains of 690, 712, 672 and 691
flops as in revision B), the shift simulation through all 16 chains, the
four-state run, static drop in shift (0.24%), merge latency (16 cycles),
BIST on the final netlist, the outline and the false paths. Each own
check's bad case failed as it should. The clock slew check's bad case is the
level's own: it turns the leaf buffer of ``stage4_sum[11]`` in merge lane 0
into a BUFx2, which fails 11 registers at 51.8 ps against the limit of
50 ps and nothing else. The block's case names a leaf that drives a single
register in this tree, whose edge stays fast. The final netlist proves equal to the
level's RTL, and the early sign-off on the placement passed.

Cells' power
------------

Sign-off's power check gives 159.03 mW at the workload, of which 127.62 mW
are the macros (est.), so the cells draw 31.41 mW against the limit of
33.0 mW, 5.29 mW (14.4%) below revision B's 36.70 mW. The goals item reads:

.. code-block:: text

   goals pass cell_power_mw 31.409 (at most 33)

The integration notes, section Low-power layout of revision B, give the
power by component before and after, the energy over the workload (697.3
against 720.5 nJ), and the clock tree at every corner and mode. The layout
equals that of the sized run of runs/32 in every figure of this record.

Gating checks
-------------

=======================================  ===============================================
check                                    result
=======================================  ===============================================
RTL against revision B's, registers      EQUIVALENT, 25,994 points, 10,826 registers
paired, gates read as enables            paired (``lp-equiv-rtl``)
the same with the cycle count's upper    NOT-EQUIVALENT at ``cycles_high[0]`` after one
half enabled without its carry           frame, with a trace (``test-lp-equiv-rtl``)
assertions bound into revision B's RTL   12 of 12 bench runs pass, 39 of 39 banks each
                                         seen with its enable low
                                         (``lp-gating-assertions``)
the checker without the carry, on a      fails on ``seq_cycles_high`` alone, and the
run forced to the carry                  true checker passes the same run
                                         (``test-lp-gating-assertions``)
planted fault ``lp_fifo_enable_term``    caught by the bench's stalls run (sign-off)
=======================================  ===============================================

The planted fault leaves out the write of a word that arrives while the
FIFO is empty and its output register holds. An enable that left out only
the write of a bypassed word would change an entry that is never read, so no
bench run could catch it, and only the equivalence job would. That case was
reasoned through, not tried.

Mutants
-------

The first mutant run of the level's RTL, on commit d41a4c1 before the
release, caught 25 of 30 and failed the all-modules bar of 85%. Sign-off's
prover, which sets aside a mutant that changes no output, could not read the
design: its flop mapping skips a memory with several write clocks, and the
FIFO's entries, written each on its own gated clock, formed one. Three of
the five survivors were enables stuck at 1, which change no register,
since each register keeps its load condition under its gate. With the
entries written as one packed vector (commit 6804230, the same flops), the
prover read the design and set those aside as proved equivalent, and the
release run caught 29 of 30 and 16 of 20 in control. The survivors are a
clock inversion at a parameter macro's pin and four control mutants in the
reset, scan and estimator logic of revision B's RTL. No test shows an enable
that is broader than its load conditions, and the known weaknesses list
that.

Released layouts
----------------

``make LEVEL= READS=3 released-layouts-digests`` rebuilt revisions A and B
of both grades, ``mre3``'s base and revision C without sign-off, and their 12
digests equal release 1.7's (``views/release_1_7.digests``). Its bad case, a
DEF with one line more, fails. Revision B's hand-off views were built from
its rebuilt 1.40 GHz layout, and the level's abstract was held to them.

The level's LEF equals revision B's byte for byte, and the abstract
comparison passed 10 of 10 items, with both of its bad cases failing.

Hand-off views
--------------

The check passed on the level's views, with each mode's model timed against
the flat netlist at every corner (model minus flat, positive is optimistic):

====  =====================  =====================
      func                   shift
====  =====================  =====================
SS    -14.7 / +1.9 ps        -14.7 / +1.6 ps
TT    -10.8 / +1.1 ps        -10.8 / +0.8 ps
FF    -8.8 / +0.7 ps         -8.8 / +0.5 ps
====  =====================  =====================

The most pessimistic figure is on the register port's input setup
(``cfg_wdata``), and the most optimistic on input hold. Both stand within
the check's bar and within the 3.3 ps of hold margin that the integration
notes ask of a chip.

What did not run
----------------

- The bench at ten pairs of period and offset on the level's RTL. Its RTL
  differs from revision B's in register clocking alone, and revision B's RTL
  passed all pairs in release 1.3 and in every CI run since.
- The sign-off of revisions A and B, ``mre3`` and ``mre3_revc``: their
  layouts were rebuilt and compared by digest only.
- The equivalence job's seeded faults, on any design.
- A chip-level LVS with the macros filled in.
