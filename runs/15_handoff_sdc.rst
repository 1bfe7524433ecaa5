Hand-off SDC against the committed constraints
==============================================

In release 1.1 the 1.50 GHz grade's hand-off check failed on the shift SDC at
SS (runs/12). Every held functional port lay 5.4 to 7.6 ps from the committed
constraints, setup one way and hold the other. We rebuilt the hand-off views
of both grades from the routed layouts of runs 11 and 12 in a checkout of
commit 983429d (final DEF md5 eac48800 and a3c7ffab, as runs/12), ran
``make handoff check-handoff`` for each grade, and then compared the
reference register that each session takes.

Cause
-----

The committed constraints take as ``-reference_pin`` the register nearest the
mean clock arrival, and the stand-alone SDC writes an arrival in its place as
a number. In shift, ``scan_en`` holds SE of every clock gate at 1. The kit's
gates give GCLK its rising arc only in their timing group without a
condition, and the timer turns that group off once another group's
condition (``ENA + !ENA*SE``) is held true. Behind each of the 19 gates the
registers then have a falling clock and no rising one. The check's reference
step read the committed constraints in that plain timer, so its mean counted
only the ungated registers, while sign-off times the gated ones and the
router passes the rising edge through the gates too. Its check_setup showed
the hole:

::

   Warning: There are 14565 unconstrained endpoints.

``clk_scan0`` of the 1.50 GHz grade at SS:

==========================  =========  =====================================  ============
session                     registers  reference register                     early:late
==========================  =========  =====================================  ============
sign-off (own extraction)   2,757      ``u_estimator.check_difference[12]``   -
check, before               729        ``u_regs.cycles_copy[9]``              314.1:365.2
check, now                  2,757      ``u_estimator.check_error[8]``         319.0:374.6
SDC writer, before          2,756      mean of every rising-edge register     319.5:372.8
SDC writer, now             2,757      ``u_estimator.check_error[11]``        319.1:373.2
==========================  =========  =====================================  ============

The three estimator registers are in ``g_read[0].u_slice``. At SS the
midpoints of the 2,028 gated registers of ``clk_scan0`` average 5.9 ps later
than those of the 729 others in this grade, and 3.1 ps later in the 1.40 GHz
grade, which is why the standard grade stayed at 2.6 ps. The functional mode
holds SE at 0, the gates pass both edges there, and the sessions agreed.

Sign-off records 2,757, 2,847, 2,698 and 2,738 registers for the four group
clocks in both grades at SS and FF, and 10,521 and 519 for ``clk_core`` and
``clk_cfg``. The check and the writer now count exactly these. Sign-off's
reference registers differ by name from the check's, because it extracts the
layout afresh and many registers lie within a tenth of a picosecond of the
mean.

Fix
---

- The check cuts SE of every clock gate from ``scan_en`` and holds it at 0
  before it reads either SDC, so the gates pass the rising edge and the
  gated registers are timed, as sign-off does. Its shift check_setup now
  finds only the four input ports without an input delay (the two
  functional clocks and the two resets).
- The SDC writer no longer takes the mean of every rising-edge register. It
  finds the reference register as sign-off does: every register on its own
  active edge (the lockup latch on the falling edge), macros and cells with
  a clock output left out, midpoints of early and late arrival, and the
  rising-edge register nearest their mean. It then writes that register's
  own early and late arrival, and names it in the file's header.

No constraint changed, so the layouts stay those of runs 11 and 12.

Results
-------

Range of the per-port difference, hand-off minus committed slack in ps (the
bar is +5.0):

=====  =====  ======  ============  ============
grade  mode   corner  before        now
=====  =====  ======  ============  ============
1.40   func   SS      -0.9 to +0.9  -1.2 to +1.2
1.40   func   FF      -0.6 to +0.6  -0.8 to +0.8
1.40   shift  SS      -2.6 to +2.6  -0.9 to +0.9
1.40   shift  FF      -2.0 to +2.0  -0.9 to +0.9
1.50   func   SS      -1.4 to +1.4  -1.0 to +1.0
1.50   func   FF      -1.0 to +1.0  -0.4 to +0.4
1.50   shift  SS      -7.6 to +7.6  -1.7 to +1.7
1.50   shift  FF      -2.8 to +2.8  -0.5 to +0.5
=====  =====  ======  ============  ============

Both grades' ``make check-handoff`` passed (78 and 88 items), the abstract
comparison included, and ``make test-check-handoff`` still failed on its bad
input in both. The shift comparison now also covers 12 ``scan_in`` and 12
``scan_out`` ports, ``smp_data``, ``smp_read`` and ``smp_start``, which had
no timed path before. The Liberty models stayed within 1.7 ps of the flat
netlist on the optimistic side. In shift they had been up to 58.4 ps (1.40
GHz) and 29.0 ps (1.50 GHz) more pessimistic on ``smp_valid`` hold, where the
flat timing had missed the gated registers. Now the worst is 11.4 ps (1.40
GHz) and 15.8 ps (1.50 GHz), on register-port input setup, about as in func.

The old check, run on the new 1.50 GHz views, failed again at shift SS
(8.0 ps), and the new check passed the old views there (1.8 ps). Nearly all
of the 7.6 ps therefore came from the check's own timer. The writer's change
makes the SDC follow sign-off's reference register rather than a mean, and
moved that figure only from 1.8 to 1.7 ps.

Open
----

- What is left (up to 1.7 ps at shift SS) is the router's arrival against
  this timer's at the same register: 373.1 against 374.6 ps late at
  ``check_error[8]`` behind a gate, 364.5 against 365.2 ps at an ungated one.
- In the router, sign-off's at_mean_arrival counts the macros as sinks (20
  on ``clk_core``, 4 to 8 on each scan clock), since the router reports them
  as no macro, and it leaves out the lockup latch. Its mean moves by less
  than 0.1 ps, but the router may then take another reference register than
  sign-off even on the same parasitics. We did not measure what that moves
  in the flow.
- The check item that counts the freed gates failed once, as it should, on
  a one-buffer netlist without gates. It passed on both grades' netlists.
- The figures above come from the layouts of release 1.1. Release 1.2
  (runs/16) built the views again from its own layouts, where the SDCs lie
  within 1.6 ps (1.40 GHz) and 1.8 ps (1.50 GHz) of the committed
  constraints. Sign-off itself reads no hand-off view.
