Derivative mre3: the registers test within READS and the added checks
=====================================================================

Release 1.4 left ``mre3``'s bench, gatesim, coverage and mutants open
(runs/22). Revision B's testbench starts its second registers run with
``computed_run(4, ...)``, and at three reads a START with N = 4 is a bad
command, which the block refuses. That run ended with 0 of 6,144 merged words
on the RTL and on both netlists.

The derivative's testbench patch (``mre3/tb.patch``) may now keep each
command's N within READS and add checks, but it may not remove or loosen one.
The second registers run therefore takes ``reads < 4 ? reads : 4``, which is 4
at five reads and 3 at three. Nothing else in that test changed, and its ERASED
check still holds. The refusal of N = READS + 1 is still checked by
test=collisions. In the patched copy it sends START with N = 0, reads + 1 and 7
(lines 1281 to 1288), and each must end refused with smp_ready high. It sends
N = reads + 1 once more after a run (lines 1333 to 1335). At three reads both
of these are N = 4.

Added checks
------------

The patch adds three checks. Each of them was written from the specification
and the interface, without reading the RTL.

- ID. ``read_id`` compares ID with the fixed value 0x4D524513. Every test
  calls it at power-on.
- Read index 3 and 4. The case set at three reads sends index 3 only among
  indices 5 to 7, so a design that dropped index 3 without the bad-index flag
  went unseen. At the end of test=collisions, after a core reset, the test
  first fills read 0 with 1,500 words and read 1 with 6,144, leaving read 2
  unstarted. It then sends 24 words that alternate between index 3 and 4,
  with every third word carrying smp_start. Next it gives read 2 3,000 words,
  followed by another 24 such words. The run at N = 3 that follows is checked
  in full: merged words, COUNT and MASKED 0 to 7, SEGMAP, CAPTURE, ERASED and
  CYCLES. CAPTURE must then read exactly 0x00010007. No other bad index is
  sent in that capture.
- Scan clocks in a functional run. In test=shift the run after shift now has
  the four scan clocks running at their shift timing (8 ns, 2 ns stagger),
  with random scan_in and with scan_mode and scan_en low. Its results must
  match the model's, because functional mode uses only ``clk_core`` and
  ``clk_cfg``.

Each check was first seen to fail on a bad input of the testbench's own, in a
scratch copy:

======================================  ==============================================================
bad input                               message
======================================  ==============================================================
ID expected as 0x4D524515               ``ID reads 4d524513, expected 4d524515 for mre3``
bad-index flag expected clear           ``words of read index 3 and 4 alone: register 06 reads
                                        00010007, expected 00000007``
index 4 taken into read 0 (model)       ``COUNT: register 08 reads 000005dc, expected 00000002``
index 3 taken into read 1 (model)       ``merged word 3000 (segment 125): expected c0c0c0c0c0c0,
                                        seen 5a4e3658425e``
clk_scan[1] ORed into the core clock    ``run shift: merged word 0 (segment 0): expected
                                        3e703e304272, seen 1e5a762c1a0c``
group 1's clock mux select tied to      ``merged word 0 (segment 0): expected 3e703e304272, seen
shift                                   c0c0c076743b``; the bench before this check passed it
======================================  ==============================================================

Faults in the design
--------------------

Three faults are planted in the derivative's RTL copy as ``[[fault]]``
entries of ``signoff/mre3.toml`` (``tests/faults/mre3_*.patch``). In the
sign-off run below, sign-off's faults check found each of them caught, along
with revision B's two:

============================  ==================  =================================================
fault                         caught by           message
============================  ==================  =================================================
START with N = 4 accepted     test=collisions     ``BUSY still set after 16 clk_cfg cycles (STATUS
                                                  00000401)``
index 3 and 4 dropped         test=collisions     ``run after words of read index 3 and 4 CAPTURE:
without the bad-index flag                        register 06 reads 00000007, expected 00010007``
ID 0x4D524515                 test=registers      ``ID reads 4d524515, expected 4d524513 for mre3``
============================  ==================  =================================================

The index fault is the one that a release-1.4 probe showed the bench
missing.

Results
-------

These figures come from the full sign-off run on the working checkout of commit
3ab67b0, together with the layout changes of runs/24:

- bench: 20 of 20 items, and all 12 runs pass
- gatesim: 24 of 24, on the synthesized and on the final netlist
- coverage: 99.2% of lines (960 of 968) and 98.9% of branches (364 of 368)
- mutants: 29 of 30 over all modules (3 proved equivalent) and 17 of 20 in
  control logic
- faults: 5 of 5

With the scan-clock check added, the mutant run gave the same figures. At the
bench at several phases (``make READS=3 bench-phases``), all 121 passed: 120
runs and the eighths rule, with every eighth reached. The ``mre3`` rows of
tb/pending were removed.

The four survivors are numbers 15, 97, 101 and 104, the same as in the
block's record (runs/04). We looked for a check for each one and found none
that the specification makes observable at the ports:

- 15, group 1's clock mux with its shift select stuck at 1. This matters only
  when scan_mode is high while ``clk_core`` toggles. In shift every domain is
  held in reset, and each domain runs a full reset when shift ends.
- 97, slice 0's pass-2 issue flag reset to 1. No step can come in the first
  cycle after reset, because both a START and a BIST need the handshake
  first.
- 101, slice 0's sub-segment limit updated without a valid sum. The extra
  updates fall outside valid sums, and the sums restart at each sub-segment.
- 104, the partner synchronizer's first stage reset to 0. The handshake is
  already idle after the core reset, so one wrong cycle changes nothing.

A scratch bench compared the mutated netlist with the true one at every clock
edge over the 12 runs and over probes of resets and early commands. It found
no difference.

Not done
--------

- The own shift bench still ties ``clk_core`` low, so survivor 15 is not
  exercised at gate level either.
- No bad-index word arrives in the cycle that a START is accepted.
- The fixed ID and CAPTURE values tie this testbench copy to ``mre3``.
