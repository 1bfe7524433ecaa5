Revision B: the ERASED register by functional ECO
=================================================

Revision B adds the ERASED register and ID's revision field to both grades'
released layouts of release 1.2. The RTL change is ``eco/rtl.patch``, and
``flow/eco_erased.tcl`` makes the same change on each grade's routed revision
A database: 23 counter flops with their adder beside the output register, 16
copy flops with their load logic in the register port, and OR terms on the D
inputs of ``cfg_rdata`` bits 15:0 and 4. The new registers take the names
that synthesis gives them in the patched RTL, so that equivalence pairs them.
Only new cells are placed, and only new and touched nets are repaired and
routed.

The script's first run, on release 1.2's 1.40 GHz database, added 238 cells
and moved, resized or removed none. The equivalence job proved its netlist
equal to the patched RTL in 11 s, and the own scan check passed all 125
items. It took five runs of the sign-off command and the own checks to reach
the layouts of the release.

Run 1: long scan links (commit d05db8d)
---------------------------------------

``make signoff`` of both grades, with ``--record``, gave SIGNOFF FAIL with 30
checks passed and electrical failed::

    fail slew/func/SS: 32 pins over; worst u_capture.input_data[31]$_DFF_P_/SI 0.6977 ns (at most 0.32), _063933_/A 0.624 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst g_lane[0].u_lane.stage7_sample[2]$_DFF_P_/QN 47.73 fF (at most 46.08)

and in the 1.50 GHz grade ``u_bist.fail[2]$_DFFE_PP_/SI`` at 0.618 ns. Chain
0's last twelve flops stand at the west edge (``u_capture.input_data``), and
the end of chain 1 at x = 316 um. The ECO had hung the long wire between
them on the QN net of a base flop, whose other loads it slowed too, and the
repair could not resize that flop, which the ECO holds. In the 1.50 GHz
grade, setup fell from +15.8 to +10.9 ps: the take gate's branch on the
``mrg_ready`` net, 20 um long, slowed the port's path into the FIFO's fill
count.

Fix: a scan link longer than 30 um from a base flop starts at a new buffer
beside that flop, so the long net is new and repair buffers it; ``mrg_ready``
and the sequencer's ``flags_clear`` reach the new logic through a buffer beside
their drivers. A repair buffer had also pushed one base cell (``hold5123``)
by one site, so base cells stay locked through repair and routing.

Run 2: orphaned buffers (commit 2129e08)
----------------------------------------

Sign-off passed both grades (31 checks, SIGNOFF PASS), but the own cell
check failed both: four buffers drove nothing in the 1.40 GHz grade, and six
cells in the 1.50 GHz grade. The flow had put buffers and inverter pairs
between a chain's last flop and ``scan_out``, and the ECO had moved each
chain end at the buffer next to the port. Rewiring at the first buffer
instead (run 3) left no cell unloaded, but two faults followed:
equivalence found ``u_capture.cap_data[37]`` and ``[38]`` changed, because
one of those buffers also fed functional logic, and the chain-3 path into
``scan_out[3]`` missed the port budget in func mode by 121 ps, since it now
ran east to the old buffers and back.

Fix (run 4): no chain end moves. Chain 0 gives the twelve flops before its
last one, and chains 1 to 3 take four each just before their last flop, so
the wiring from every chain's last flop to ``scan_out``, buffered and timed by
the flow, stays as it was. The plan's lengths are kept: every group-0 chain
holds 690, and group 3 holds 690, 690, 691 and 690. Sign-off's frozen,
electrical, slack, equiv and crossings checks and every own check then
passed on the 1.40 GHz grade, but the 1.50 GHz grade's own cell check found
six hold buffers that drove nothing: each had served one scan input alone,
and the ECO had connected that input past it.

Fix (run 5, commit 2036b1b): a new scan link enters at the first of the hold
buffers that serve a scan input alone. No cell then drives nothing in either
grade, and the release ran on these layouts.

Results
-------

Before is release 1.2's sign-off of revision A (runs/16); after is the
release 1.3 run of revision B at commit 885e827 (runs/18), whose layouts are
byte for byte those of run 5 here. Cells and nets are sign-off's frozen and
goal figures; the ECO's own report counts 318 and 324 nets routed again,
201 and 200 of them new, since sign-off also counts nets whose wires moved.

=============================  =====================  =====================
figure                         1.40 GHz               1.50 GHz
=============================  =====================  =====================
cells added                    245 (39 registers,     249 (39 registers,
                               6 hold cells)          6 hold cells)
cells resized, moved, removed  0, 0, 0                0, 0, 0
nets routed again              347                    352
setup, func SS                 +27.4 to +27.4 ps      +15.8 to +15.8 ps
setup, shift SS                +804.7 to +795.0 ps    +819.5 to +815.9 ps
hold, func FF                  +6.1 to +6.1 ps        +8.4 to +8.4 ps
hold, shift FF                 +6.1 to +6.1 ps        +3.9 to +4.3 ps
cells placed                   64,057 to 64,302       64,524 to 64,773
cell area                      9,712.4 to 9,747.8     9,822.8 to 9,858.6
                               um2                    um2
clock-pin slew, TT             25.4 to 27.0 ps        23.7 to 27.5 ps
power at the workload          164.2 to 164.3 mW      176.8 to 176.9 mW
=============================  =====================  =====================

The worst setup paths of both grades are revision A's and did not move. The
clock-pin slew rose by 1.6 and 3.8 ps, as each leaf that took new flops (at
most four) drives more pins. Every own check passed on both revision B
layouts, among them the scan check (125 items: group 0 at 690 in every chain,
group 3 at 690, 690, 691, 690) and the shift simulation through every chain.
