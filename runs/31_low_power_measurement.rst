Low-power layout: where revision B's cell power goes
====================================================

The low-power layout of revision B starts from a measurement. We read
sign-off's power check of revision B's released 1.40 GHz layout, as the
release 1.7 run wrote it (commit 10df7c6, runs/30_release_1_7.rst), and split
its 36.70 mW of cells by unit, by cell class and by register bank. No layout
was built and no sign-off check was run again for this record.

The power check computes each instance's power at TT over the workload
window of the bench's workload run (case ``full5``, ``mrg_ready`` high),
from 26469 to 30854 ns. These 4,385 ns are the merge pass alone, 6,141
``clk_core`` cycles. Pass 1 is outside the window, so every figure below is
the merge pass's. The activity comes from a run without cell delays, so
glitch power is left out, as the report notes.

Method
------

``scripts/power_table.py`` reads the check's instance table, its split into
clock, sequential and combinational cells, the activity file and the final
netlist. ``make revb-power-table`` runs it on the folder that
``make revb-power`` writes. For this record we pointed it at the release 1.7
run's folder instead. The classes are found as follows:

- Flops are the registers of sign-off's sequential group without the macros
  (11,079, the scan lock-up latch among them).
- Clock buffers, gates and muxes are the cells that drive a net reached from
  a clock port through buffers, inverters, ``ICG`` cells and the four group
  muxes and the register mux in ``u_clocks``.
- Hold buffers are the cells in the flow's list (2,609) and 22 buffers that
  the hold repair named ``hold4751`` to ``hold4772``, which the list lacks
  (0.001 mW).
- Every other cell is logic.

Flops, gates and muxes take their unit from their names. The estimator and
the correction stage are counted apart from the rest of their read slice. A
clock buffer belongs to the unit that holds at least 90% of the registers
below it, and otherwise to the trunk. A logic cell belongs to the unit whose
registers its output cone reaches (11.89 mW). Where that cone reaches several
units, the unit that also feeds the cell decides (0.40 mW), and then the
register nearest downstream (0.007 mW). No cell was left unattributed.

The script stops when a file is missing, when an activity line does not
parse, or when its sums miss the report by more than 0.1 mW. Every sum
equals the report to within 0.001 mW:

.. code-block:: text

   figure         summed mW  report mW
   cells             36.701     36.701
   macros           127.608    127.608
   block            164.308    164.308
   clock              8.538      8.538
   sequential        15.868     15.868
   combinational     12.295     12.295

``make test-power-table`` runs a small case from ``tests/cases/power_table_bad``.
The case passes as it stands and fails on each of its three bad copies (an
unparsed activity line, a report total 0.2 mW off, a missing instance
table).

How often a bank loads cannot be read from per-pin activity, because it
needs the bits of one cycle together. The script therefore writes a probe
that compares every bank on each falling ``clk_core`` edge inside the same
window. We ran it with the bench's workload test on revision B's RTL in the
simulator (1.6 s), and the bench reported the same window
(``merge_start_ns 26469``, ``merge_end_ns 30854``). For each of the 1,029 banks, its mean toggle rate per
bit agreed with sign-off's gate-level activity to within 0.0002 per cycle.
The script fails above 0.002.

Power by unit and class
-----------------------

=======================  ========  =========  =======  ======  =====
unit (mW)                internal  switching  leakage   total      %
=======================  ========  =========  =======  ======  =====
merge lanes                 8.039      4.655    0.029  12.722   34.7
correction                  8.009      4.121    0.028  12.158   33.1
read slices                 3.378      2.104    0.012   5.494   15.0
output FIFO                 2.582      0.853    0.007   3.442    9.4
sequencer                   1.172      0.287    0.006   1.465    4.0
clock tree trunk            0.430      0.479    0.000   0.909    2.5
registers                   0.164      0.049    0.009   0.221    0.6
estimator                   0.050      0.027    0.041   0.118    0.3
clocks, resets and scan     0.035      0.031    0.000   0.066    0.2
erasure count               0.040      0.000    0.000   0.041    0.1
median                      0.019      0.007    0.004   0.030    0.1
BIST                        0.013      0.005    0.001   0.019    0.1
capture                     0.003      0.008    0.003   0.014    0.0
cells                      23.933     12.627    0.140  36.701  100.0
=======================  ========  =========  =======  ======  =====

=============  ======  ========  =========  =======  ======  =====
class (mW)      cells  internal  switching  leakage   total      %
=============  ======  ========  =========  =======  ======  =====
flops          11,079    13.836      2.002    0.030  15.868   43.2
clock buffers     681     3.631      4.750    0.004   8.384   22.8
clock gates        19     0.057      0.080    0.000   0.137    0.4
clock muxes         5     0.009      0.008    0.000   0.017    0.0
hold buffers    2,631     0.247      0.087    0.004   0.339    0.9
other logic    49,887     6.153      5.701    0.103  11.956   32.6
cells          64,302    23.933     12.627    0.140  36.701  100.0
=============  ======  ========  =========  =======  ======  =====

The macros' 127.61 mW are the Liberty figure of 78.61 mW and the limits' 49.00
mW per-macro figures. The lanes and the correction stage take two thirds of
the cells' power, and they load new data in nearly every cycle. The unit
gates already hold the estimator, median, capture and BIST to 0.18 mW in
this pass. Leaf buffers, those that drive flops directly, account for
5.28 mW of the 8.38 mW of clock buffers.

Register banks
--------------

A bank is one RTL vector or array entry in one instance, so each entry of
``u_fifo.storage`` is its own bank. Sign-off's activity gives how often the
bank's clock pins toggle (``clocked``, 1.000 at every ``clk_core`` cycle and
0.143 on ``clk_cfg``). The probe gives the cycles in which any of its outputs
changes (``loads``). The idle power is what the bank's flops and its share of
the leaf buffers draw in the clocked cycles without a load. It is an upper
estimate of a gate's saving, because the data pin's internal power stays and
each gate costs about 0.007 mW.

The plan makes a gate's enable the bank's load conditions as revision B's RTL
writes them, and nothing more. A bank that the RTL loads in every cycle
(synthesis maps it to flops without an enable) would get an enable that is
always high. The table marks those, and they are not chosen. A bank is
chosen when it has an enable, at least 8 flops, loads in at most a quarter of
its clocked cycles, and is idle for at least 0.01 mW. The highest rows:

===================================  =====  ========  =======  =====  ========  ==============
bank                                 flops     clock  clocked  loads  flops mW         idle mW
===================================  =====  ========  =======  =====  ========  ==============
u_sequencer.result_segmap              256   group 2    1.000  0.000     0.450           0.655
u_sequencer.result_counts               65   group 2    1.000  0.000     0.114           0.170
u_fifo.storage[1] to [22], each         48   group 3    1.000  0.000     0.084  0.117 to 0.119
g_read[4].u_slice.sample_port_data      39   group 3    1.000  0.000     0.069           0.105
u_sequencer.mark_index                  40   group 2    1.000  0.000     0.070           0.101
g_read[0].u_slice.param_port_data       32   group 0    1.000  0.000     0.056           0.096
u_regs.segmap_copy                     256  register    0.143  0.000     0.065           0.090
g_read[1].u_slice.u_correct.buffer0     27   group 1    0.999  0.020     0.046           0.070
g_lane[5].u_lane.stage1_weight          20   group 3    1.000  0.038     0.034           0.051
===================================  =====  ========  =======  =====  ========  ==============

``sample_port_data``, ``mark_index`` and the lanes' weights are loaded in
every cycle by the RTL and hold their value only because their inputs do.
They and the other banks of that kind are idle for 1.62 mW in 38 banks.

Banks chosen for a gate
-----------------------

The table chooses 52 banks with 2,228 flops, idle for 4.89 mW at most:

============================================================  =====  =====  =======
bank                                                          banks  flops  idle mW
============================================================  =====  =====  =======
``u_fifo.storage[1]`` to ``[22]``                                22  1,056    2.588
``g_read[*].u_slice.u_correct.buffer0`` and ``buffer1``          10    270    0.671
``u_sequencer.result_segmap``                                     1    256    0.655
``g_read[*].u_slice.param_port_data``                             5    160    0.438
``u_sequencer.result_counts``                                     1     65    0.170
``u_sequencer.masked[0]`` to ``[4]``                              5     45    0.116
``u_regs.segmap_copy``                                            1    256    0.090
``u_sequencer.ta_threshold``, ``seq_pf_seg`` and ``segment``      3     24    0.061
``u_sequencer.cycles_high``                                       1     16    0.041
``u_erasure_count.count``                                         1     16    0.039
``u_regs.rdata`` and ``u_regs.cycles_copy``                       2     64    0.023
all chosen banks                                                 52  2,228    4.891
============================================================  =====  =====  =======

Most of them are banks that the first reading of the RTL named. The output
FIFO writes every incoming word at its tail, and a bypassed word leaves the
tail at entry 0. With ``mrg_ready`` high, entries 1 to 22 therefore never
load, while entry 0 loads in every cycle and is not chosen. The sequencer's
counts load at the end of capture and its segment map when a segment is
found masked, and neither happens in the merge pass. The entry buffers of
the correction stage load once in about 50 cycles. ``u_sequencer.cycles_high``
loads on the carry of ``cycles_low``, once in 65,536 cycles, which is longer
than a run.

The goal of 33.0 mW asks for 3.70 mW. Gating these banks offers at most
4.89 mW, so the clock tree and sizing steps will be needed as well if the
estimate proves optimistic.

What the level gates
--------------------

The level's RTL patch (runs/32, the specification, section Low-power layout
of revision B) follows the table with 39 gates over 2,397 flops. It gates
every FIFO entry by its write, entry 0 too, since each entry has its own
gate. The sequencer's segment map and masked counts share one gate, since
their loads are the same, and so do the two entry buffers of each read and
the register port's result copies (``segmap_copy``, ``cycles_copy`` and the
others, 446 flops on the register port's clock). ``seq_pf_seg`` loads in
every cycle as the RTL writes it, ``u_erasure_count.count`` in nearly every
cycle of a run, and ``u_regs.rdata`` on the ``cfg_`` inputs rather than on
registers, so those three stay ungated.

What was not measured
---------------------

- Pass 1, which is outside sign-off's window. Banks that load only in pass 1
  read zero loads here, and the unit gates are closed for the whole window.
- Glitch power, which the zero-delay activity leaves out.
- The 0.91 mW of trunk clock buffers, each of which serves several units and
  is given to none.
- The enable column rests on the flop types that synthesis chose. The RTL
  was read for the banks loaded in every cycle, but not for every chosen one.
