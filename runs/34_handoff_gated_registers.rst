Hand-off shift SDC and the registers behind the clock gates
===========================================================

The hand-off check passed on every level, yet a chip team that timed the
delivered ``mre.v`` with the delivered shift SDC in OpenSTA lost most of
the scan flops: only the registers on ungated clock nets had a rising clock.
The check hid this, because it cut SE of every clock gate from ``scan_en``
and held it at 0 before it read either SDC. We built revision A at 1.40 GHz
(``make gds report``) and the low-power layout (``make LEVEL=mre_low_power
layout``) in a checkout of commit 56bdcd1, built their hand-off views and
checked them, then timed each delivered shift SDC on its netlist and SPEF
as delivered (runs 41 to 43, before the core reset mend of runs/35). The
fix was then carried over to the layouts of runs/35 and run on every level.

Cause
-----

We timed one ``ICGx1_ASAP7_75t_L`` driving one ``DFFHQNx1_ASAP7_75t_L`` in
sta with the kit's SS Liberty, on an 8 ns clock. The cell gives GCLK three
timing groups from CLK: a falling arc under ``ENA + !ENA*SE``, a falling arc
under ``!ENA*!SE``, and the only rising arc in a group without a condition.
OpenSTA turns such a default group off once another group's condition is
held true. With ``set_case_analysis 1`` on SE, ``report_edges`` gave:

::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 11.22:11.86
     v -> v 11.05:11.57
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 11.15:11.68
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 11.05:11.57

The flop's clock pin then had a falling edge alone, ``(clk v) r ---:--- f
4011.05:4011.57``, check_setup reported ``There is 1 unconstrained
endpoint``, and ``report_checks -to u_flop/D`` found no path. With SE at 0
the rising arc stays on, the clock pin has ``(clk ^) r 11.21:11.86``, and
D is timed (setup +3,998.6 ps, hold +3,971.2 ps).

Fix
---

We tried three lines after the port's case in the small case. A
``set_case_analysis 0`` on the gate's SE pin gave the flop a rising clock
and timed paths. ``set_logic_dc`` on the pin also timed the flop but left SE
itself an unconstrained endpoint, and ``set_case_analysis 1`` on ENA kept
the rising arc off. OpenSTA turns the default arc off whenever another
group's condition evaluates to 1 on the pins' constant values, so only a
value on the gate's own SE pin keeps it, and a case on a pin that already
carries a constant draws warning STA-1521.

We then timed a scan chain of three ``SDFHx1`` flops, the middle one behind
the gate, with ``scan_en`` at 1, before and after the SE case:

================  ====================  ====================
endpoint          before (hold/setup)   after (hold/setup)
================  ====================  ====================
``u_head/SI``     -14.5 / +3,954.9      -14.5 / +3,954.9
``u_gated/SI``    no path               +25.2 / +7,913.8
``u_tail/SI``     no path               +53.2 / +7,885.9
``so``            +92.3 / +3,872.8      +92.3 / +3,872.8
``u_gate/ENA``    +2.0 / +3,940.0       +2.0 / +3,940.0
================  ====================  ====================

The ungated flop, the output and the gating check are unchanged, and the
gated flop and the flop after it are timed. (The small case has no clock
tree, so its hold figures at the input port mean nothing.)

- The SDC writer sources ``flow/handoff_gates.sdc`` ahead of the shift
  constraints. It holds SE of every clock gate at 0, found by a query on
  ``is_clock_gate``, and the writer records the pins by name, so each
  delivered shift SDC lists them (19 in ``mre``, 58 in ``mre_low_power``).
  Set first, the case also reaches the mean arrivals that the port delays
  take, which then count the registers behind the gates. The committed
  constraints stay as they were, since the layout tool and sign-off pass the
  rising edge through a gate held open. In runs 41 to 43 the same case stood
  in the shift constraints under ``::handoff_view``. It moved to the writer
  so that no layout input changed, and a first try that set it after the
  constraints left the port delays' means without the gated registers and
  put the hand-off port slacks up to 8.4 ps from the committed ones.
- The hand-off check reads the netlist, the SPEF and the SDC as delivered.
  It accepts the STA-1521 warnings only on those SE pins, fails on an
  unconstrained endpoint in shift, and fails where a register or macro
  clock pin lacks either edge of its clock. In func the committed
  constraints leave the D pins of the two reset synchronizers' first flops
  unconstrained, and the comparison with their findings covers that.
- ``make test-check-handoff`` adds a bad case that deletes the SE case from
  the shift SDC at SS. It failed on 14,565 unconstrained endpoints and
  7,760 clock pins without both edges (revision A), and 17,082 and 9,888
  (``mre_low_power``).

Results
-------

Delivered shift SDC on the delivered netlist and SPEF, OpenSTA, before and
after. Clock pins include the macros' (4 to 8 per clock).

=================  =============  ============================  ============================
design             corner         before                        after
=================  =============  ============================  ============================
``mre`` A, 1.40    unconstrained  14,565                        0
\                  clk_scan0      733 of 2,761                  2,761 of 2,761
\                  clk_scan1      421 of 2,855                  2,855 of 2,855
\                  clk_scan2      765 of 2,702                  2,702 of 2,702
\                  clk_scan3      1,381 of 2,742                2,742 of 2,742
\                  SS             setup +802.9, hold +29.6 ps   setup +802.9, hold +27.7 ps
\                  FF             setup +886.7, hold +5.5 ps    setup +886.7, hold +5.5 ps
``mre_low_power``  unconstrained  17,082                        0
\                  clk_scan0      270 of 2,777                  2,777 of 2,777
\                  clk_scan1      357 of 2,855                  2,855 of 2,855
\                  clk_scan2      316 of 2,702                  2,702 of 2,702
\                  clk_scan3      268 of 2,765                  2,765 of 2,765
\                  SS             setup +820.6, hold +29.4 ps   setup +820.6, hold +18.6 ps
\                  FF             setup +895.7, hold +8.5 ps    setup +895.7, hold +8.5 ps
=================  =============  ============================  ============================

Before, the delivered shift SDC at SS left 133 port checks of revision A and
141 of ``mre_low_power`` more than 5 ps better than the committed
constraints, untimed ones among them. After, the port slacks against the
committed constraints lie where the old check put them with SE cut: every
port's slack, flat and committed, at SS and FF in both modes, is the same to
0.01 ps, and the ranges stay within 1.6 ps (revision A) and 1.7 ps
(``mre_low_power``). ``make check-handoff`` passed 95 of 95 items in 18
sessions on each level, with the models within 1.3 ps on the optimistic side
in revision A. We also built revision A of the 1.50 GHz grade (``make
GRADE=fast gds report handoff check-handoff``, no before run): 95 of 95,
the same clock pin counts all timed, port slacks within 1.8 ps of the
committed constraints, and worst shift slacks of +808.3 and +25.3 ps at SS
and +888.2 and +5.0 ps at FF. The writer's reference registers and arrivals did not
change. Of the shift Liberty models only the clock tree path and pulse width
tables of the scan clock pins moved, by at most 0.2 ps (revision A) and
0.7 ps (``mre_low_power``).

On the layouts of runs/35
-------------------------

We built every level's views from the layouts of runs/35 (``make handoff
check-handoff test-check-handoff`` with revision B's settings for both
grades, ``make READS=3 handoff`` and ``revc-handoff``, ``make
LEVEL=mre_low_power handoff``), with the case written ahead of the
constraints. Each check passed and each bad case failed on the registers
behind the gates. With the delivered files, OpenSTA gave:

======================  =====  ============================  ==============  ==============  =========
design                  gates  shift clock pins timed,       shift SS        shift FF        hand-off
                               clk_scan0 to clk_scan3        setup / hold    setup / hold    minus
                                                                                             committed
======================  =====  ============================  ==============  ==============  =========
``mre`` B, 1.40 GHz     19     2,778, 2,855, 2,703, 2,765    +778.7 / +26.8  +873.3 / +6.9   2.6 ps
``mre`` B, 1.50 GHz     19     2,778, 2,855, 2,703, 2,765    +794.7 / +27.7  +879.3 / +9.2   2.2 ps
``mre3`` base           15     1,986, 1,932, 1,987, 1,924    +637.9 / +29.1  +800.1 / +9.7   1.8 ps
``mre3_revc``           15     1,986, 1,932, 1,987, 1,924    +637.9 / +29.1  +800.1 / +9.7   1.8 ps
``mre_low_power``       58     2,778, 2,855, 2,703, 2,765    +784.8 / +24.7  +871.6 / +7.6   1.1 ps
======================  =====  ============================  ==============  ==============  =========

Every register and macro clock pin of every shift clock saw both edges, and
no endpoint was unconstrained in shift. The last column is the largest
difference between a port's slack under the hand-off SDC and under the
committed constraints, over both modes at SS and FF.

Open
----

- Sign-off does not read the hand-off views, and was not run on them.
