Multi-read defect repair engine: interface
==========================================

This is what the block shows at its ports and registers. The arithmetic behind
the merged samples is in the specification (doc/specification.rst).

Ports
-----

========================  ====  =====  =========  ==========================================
port                      dir   width  clock      description
========================  ====  =====  =========  ==========================================
clk_core                  in    1                 core clock, 714 ps
rst_core_n                in    1      clk_core   core reset, active low
smp_valid                 in    1      clk_core   sample word offered
smp_ready                 out   1      clk_core   sample word taken when both are high
smp_data                  in    36     clk_core   six 6-bit codes, sample 0 in bits 5:0
smp_read                  in    3      clk_core   read index of the word
smp_start                 in    1      clk_core   first word after the sync mark
mrg_valid                 out   1      clk_core   merged word offered
mrg_ready                 in    1      clk_core   merged word taken when both are high
mrg_data                  out   48     clk_core   byte i: bit 7 erasure, bits 6:0 sample i
clk_cfg                   in    1                 register port clock, 5 ns
rst_cfg_n                 in    1      clk_cfg    register port reset, active low
cfg_req                   in    1      clk_cfg    access request
cfg_we                    in    1      clk_cfg    1 write, 0 read
cfg_addr                  in    8      clk_cfg    register address
cfg_wdata                 in    32     clk_cfg    write data
cfg_ack                   out   1      clk_cfg    access done, one cycle
cfg_rdata                 out   32     clk_cfg    read data, valid with cfg_ack
clk_scan0 to clk_scan3    in    1      shift      shift clocks of the four stagger groups
scan_mode                 in    1      static     1 selects the shift clocks, disables the macros
scan_en                   in    1      static     1 shifts; test enable of the clock gates
scan_in                   in    16     clk_scanN  chain inputs, chains 4g to 4g+3 in group g
scan_out                  out   16     clk_scanN  chain outputs
========================  ====  =====  =========  ==========================================

In functional use ``scan_mode`` and ``scan_en`` are 0, ``scan_in`` is
ignored and ``scan_out`` carries no data.

Sample stream
-------------

A word moves at each rising edge of ``clk_core`` where ``smp_valid`` and
``smp_ready`` are both high. ``smp_data``, ``smp_read`` and ``smp_start`` are
read with it. ``smp_valid`` may rise at any time and needs no ``smp_ready``
first. ``smp_ready`` is high whenever the core is out of reset and neither a
run nor a BIST is in progress, including the first cycle in which the core is
free after a reset. After a run, ``smp_ready`` rises at the ``clk_core`` edge
after the one that takes the last merged word. Every accepted word is either
stored or dropped and flagged, as the specification's capture section gives.

Merged stream
-------------

A word moves at each rising edge of ``clk_core`` where ``mrg_valid`` and
``mrg_ready`` are both high. A run sends exactly 6,144 words, in address
order. ``mrg_valid`` stays high, with ``mrg_data`` stable, until the word is
taken. ``mrg_ready`` may fall at any time, and a run may end with it low. The
first word of pass 2 leaves 16 cycles after its read address is issued.

Register port
-------------

An access starts when ``cfg_req`` is high at a rising edge of ``clk_cfg`` and
no acknowledge is pending. ``cfg_ack`` is high for exactly one cycle, the
cycle after the request is seen, and a read's ``cfg_rdata`` is valid in that
cycle. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must be stable from the
request until the acknowledge. A request still high in the acknowledge cycle
is not taken as a new one, so the master drops ``cfg_req`` after seeing
``cfg_ack``, and one access takes two cycles at the least. While the register
port is in reset ``cfg_ack`` stays low and no access is taken.

Registers
---------

Addresses are register numbers. An address not listed reads 0 and ignores
writes, and a write to a read-only register is acknowledged and ignored.
Revision B adds ERASED and sets the revision field of ID. In revision A,
address 0x07 is unlisted and reads 0, and ID reads 0x4D524505 at READS = 5.
In revision B ID reads 0x4D524515. Revision C exists for ``mre3`` alone and
adds the COMMAND operation CLEAR (see `Revision C of mre3`_).

=======  ============  ======  ===========  ==================================================
addr     name          access  reset        content
=======  ============  ======  ===========  ==================================================
0x00     ID            RO      0x4D524500   bits 31:8 "MRE", bits 7:4 revision (0 for A, 1
                                 + 16 rev    for B, 2 for C), bits 2:0 READS
                                 + READS
0x01     COMMAND       WO      -            bits 1:0 operation (1 START, 2 BIST, 3 CLEAR in
                                            revision C, otherwise none), bits 6:4 N; reads 0
0x02     STATUS        RO      0x00000000   see below
0x03     THRESHOLD     RW      0x0000040C   bits 7:0 asperity threshold T, bits 10:8 dropout
                                            fraction F
0x04     CYCLES        RO      0            bits 31:0 clk_core cycles of the last run: the
                                            edges after the one that accepts the START (the
                                            last edge at which ``smp_ready`` is high), up to
                                            and including the edge that takes the last
                                            merged word
0x05     BIST_FAIL     RO      0            fail bit per macro: bit 3r+m sample macro m of
                                            read r, bit 15+r parameter macro of read r
0x06     CAPTURE       RO      0            bits 4:0 started bits, bits 12:8 overflow per
                                            read, bit 16 bad index, bit 17 unstarted word
0x07     ERASED        RO      0            bits 15:0 erasure flags in the merged words taken
                                            in the last run (0 to 36,864); revision B only
0x08+r   COUNT_r       RO      0            bits 12:0 word count of read r (0 to 6,144)
0x10+r   MASKED_r      RO      0            bits 8:0 segments of read r with any mask bit
0x20+k   SEGMAP_k      RO      0            bit j: segment 32k+j has a mask bit in some read
                                            below N, k = 0..7
=======  ============  ======  ===========  ==================================================

The drop flags in CAPTURE cover the capture between the previous accepted
START (or core reset, or BIST) and the START that copied them.

COUNT, CAPTURE, MASKED, SEGMAP, CYCLES and ERASED are copies taken at the end
of the last START that ended normally. COUNT and CAPTURE hold the values from the
moment that START was accepted. BIST_FAIL is the copy taken at the end of the
last BIST that ended normally. They never show a value in motion. Addresses
0x08+r and 0x10+r for ``r`` of ``READS`` or more read 0.

ERASED counts the erasure flags (bit 7 of each byte of ``mrg_data``) of every
merged word taken, that is at an edge where ``mrg_valid`` and ``mrg_ready``
are both high, from the acceptance of the START to its last merged word. A
word that is offered but not taken is not counted. A run of valid words gives
the number of erased samples of the sector, and a START after BIST gives
36,864, since every sample is then an erasure. ERASED is a copy like CYCLES:
a core reset during a run keeps the previous value, BIST leaves it, and a
register port reset returns it to 0 with every other register.

STATUS
~~~~~~

=====  ===========  ==========================================================
bit    name         meaning
=====  ===========  ==========================================================
0      BUSY         a command is in its handshake or running
1      DONE         the last accepted command ended normally
2      REFUSED      the last COMMAND write was refused
3      ABORTED      the last accepted command was cut short by a core reset
4      BIST_PASS    the last command was a BIST that ended normally, no fail bit
5      CORE_RESET   the core is in reset now
10:8   N            N of the last START accepted
12     LAST_BIST    the last accepted command was BIST
=====  ===========  ==========================================================

A COMMAND write of START or BIST clears DONE, REFUSED, ABORTED and BIST_PASS,
then:

- while BUSY or CORE_RESET is set, sets REFUSED and nothing else;
- otherwise sets BUSY and sends the command to the core. The core refuses it
  while it runs a command (possible after a register port reset alone), and a
  START with N outside 1 to READS. With no earlier handshake still in
  progress, the core takes or refuses the command at the third rising edge of
  ``clk_core`` after the ``clk_cfg`` edge that follows the write's, which is 8
  to 10 core cycles after the write at 626 to 800 ps. A refusal clears BUSY and
  sets REFUSED at the fourth rising edge of ``clk_cfg`` after the edge that
  sees the write.

An accepted command ends with DONE, or with ABORTED if the core is reset first.
BUSY falls at either. The first ``clk_core`` edge that samples ``rst_core_n``
low is edge 0 of a core reset. A run whose last merged word is taken at edge 2
or earlier ends with DONE and its copies, and no merged word is taken from edge
3 on. A BIST ends with DONE and its copies if its last edge is edge 3 or
earlier, where the last edge of a BIST is the one before the first edge that
would sample ``smp_ready`` high again. A command that has not ended by then
ends with ABORTED, which is set two ``clk_cfg`` edges after CORE_RESET, and the
result registers keep the previous copies.

A COMMAND write with operation 0 changes nothing. So does operation 3 in
revisions A and B, which includes ``mre3`` of release 1.5 and the base of
release 1.6. In revision C operation 3 is CLEAR.

At three reads
--------------

The derivative ``mre3`` is the block at READS = 3 with revision B's function,
and its cell is named ``mre3``. Its ports, registers, timing and collisions are
those of revision B at five reads, except for what belongs to reads 3 and 4:

==================  ========================================================
register or port    at three reads
==================  ========================================================
ID (0x00)           reads 0x4D524513, revision 1 and READS = 3, and
                    0x4D524523 in revision C
COUNT_3, COUNT_4    read 0 (0x0B and 0x0C)
MASKED_3, MASKED_4  read 0 (0x13 and 0x14)
BIST_FAIL (0x05)    bits 8:0 sample macros, bit 3r+m for macro m of read r,
                    bits 17:15 parameter macros, bit 15+r for read r, and
                    bits 14:9 and 19:18 read 0
CAPTURE (0x06)      bits 4:3 (started) and 12:11 (overflow) read 0
COMMAND (0x01)      a START with N from 1 to 3 is accepted, and one with
                    N = 0 or N from 4 to 7 is refused by the core (REFUSED)
STATUS (0x02)       bits 10:8 hold N from 1 to 3
``smp_read``        3 to 7 is a bad index, so the word is dropped and CAPTURE
                    bit 16 is set
==================  ========================================================

A BIST tests the 12 macros, and BIST_PASS is set when none of their fail bits
is set.

Revision C of mre3
------------------

Revision C of ``mre3`` (release 1.6) lets software clear the event flags of
STATUS without starting a command, so that several tasks that poll STATUS
can tell a new event from an old one. It changes two things at the register
port, and every other port, register and timing stays as in ``mre3`` with
revision B's function:

==================  ===========================  ===========================
register            revision B                   revision C
==================  ===========================  ===========================
ID (0x00)           0x4D524513                   0x4D524523, bits 7:4 = 2
COMMAND operation   0 and 3 change nothing       0 changes nothing, 3 is
                                                 CLEAR
==================  ===========================  ===========================

A COMMAND write with operation 3 (CLEAR) clears DONE, REFUSED, ABORTED and
BIST_PASS at the rising edge of ``clk_cfg`` that sees its request, as a START
or BIST write does, and does nothing else:

- It is never sent to the core and never refused, so it neither raises BUSY
  nor sets REFUSED.
- It is taken while BUSY is set and while CORE_RESET is set.
- BUSY, CORE_RESET, LAST_BIST, N, THRESHOLD and every result copy (COUNT,
  CAPTURE, MASKED, SEGMAP, CYCLES, ERASED and BIST_FAIL) keep their values.
  Bits 6:4 of the write are ignored.
- A command that is running, or still in its handshake with the core, goes
  on. It ends with DONE or ABORTED as before, or sets REFUSED if the core
  refuses it.

An end, abort or refusal by the core at the same edge as the CLEAR wins, and
its flag stays set. A CLEAR therefore removes only events seen at earlier
edges, and no event is lost to it. A STATUS read after the CLEAR returns the
four flags clear unless an event has set one since. Its request is seen two
edges after the CLEAR's at the earliest, when the flags have already changed.

Note that a CLEAR after a passing BIST leaves LAST_BIST set and BIST_FAIL at
0 while BIST_PASS reads 0. Software that needs a BIST's verdict reads it with
DONE, before it clears the flags.

Low-power layout of revision B
------------------------------

The level ``mre_low_power`` is revision B at 1.40 GHz, laid out again with
more register clock gates inside the block. Its ports, registers, timing and
collisions are those of revision B, and ID reads 0x4D524515. ``scan_en`` is
the test enable of the added gates as well, so in shift every flop shifts as
in revision B.

Collisions
----------

Rows that name CLEAR hold for revision C of ``mre3`` alone. Every other
row holds for every revision.

=============================================================  ================================================
case                                                           outcome
=============================================================  ================================================
sample word offered during a run or BIST                       not taken: ``smp_ready`` is low
sample word in the cycle a START is accepted                   taken, stored and counted in that run
START or BIST written while BUSY                               REFUSED at once; the running command goes on
START or BIST written while the core is in reset               REFUSED at once
START or BIST written at the edge of an end, abort or refusal  REFUSED, since BUSY is still set, and that
                                                               event's flags stay set
START or BIST written, in every revision                       clears DONE, REFUSED, ABORTED and BIST_PASS at
                                                               the write, then runs or is refused as STATUS
                                                               gives
COMMAND operation 0, or 3 before revision C                    acknowledged, and changes nothing
CLEAR on an idle block                                         the four flags clear, BUSY stays low and the
                                                               core sees no request
CLEAR, then START                                              the START is taken like any other, so it runs
                                                               on an idle block and is refused while BUSY or
                                                               CORE_RESET is set
CLEAR while BUSY                                               the four flags clear and BUSY stays set, and
                                                               the command ends with DONE or ABORTED, or
                                                               REFUSED by the core, as before
CLEAR while the core is in reset                               taken and never refused, the four flags clear
                                                               (ABORTED of that reset too, if already set)
                                                               and CORE_RESET stays set
CLEAR at the edge of an end, abort or refusal                  that event's flag stays set, and the other
                                                               flags clear
CLEAR at the edge where a BIST ends                            DONE and LAST_BIST stay set, BIST_PASS stays
                                                               set if no macro failed and reads 0 if one did,
                                                               BIST_FAIL takes the BIST's copy, and REFUSED
                                                               and ABORTED clear
register port reset during a CLEAR's access                    the CLEAR may or may not be taken and its
                                                               acknowledge may not come, and every register
                                                               then reads its reset value
STATUS read right after a CLEAR                                the four flags clear, unless an event has set
                                                               one since
START with N = 0 or N > READS                                  refused by the core, REFUSED
START after a register port reset, during a run                refused by the core, REFUSED
BIST after a register port reset, during a run                 refused by the core, REFUSED, never BIST_PASS
THRESHOLD written during a run                                 written; used by the next START
result registers read during a run or capture                  the previous copy, unchanged
result read as the copy at the end of a run lands              the previous copy or the new one, whole; every
                                                               result register and DONE change at one edge
START after BIST                                               runs; every word is invalid (counts are 0), so
                                                               every merged sample is an erasure and ERASED
                                                               reads 36,864
merged word offered but not taken                              not counted in ERASED; counted once when taken
core reset during a run or BIST                                ABORTED, with the previous command's results
                                                               kept, ERASED too, unless the command ends by
                                                               then; edge 0 samples ``rst_core_n`` low, and
                                                               a run whose last merged word is taken at edge
                                                               2 or earlier, or a BIST whose last edge is
                                                               edge 3 or earlier, ends with DONE and its
                                                               copies
BIST after a START                                             runs; COUNT, CAPTURE, MASKED, SEGMAP, CYCLES and
                                                               ERASED keep the START's copy
core reset during the command handshake                        ABORTED; the core does not run the command
register port reset during a run                               the run goes on; its result is not copied, and
                                                               every register, ERASED included, reads its
                                                               reset value
register port reset during the handshake                       the core drops the handshake; a command that it
                                                               had accepted runs to its end, unreported
access in the first cycle after a reset ends                   taken normally
=============================================================  ================================================

After a core reset, the core takes a new request only once it has seen the
request low, so a request left high across a short core reset is never run
twice.

CORE_RESET follows the core's reset level through a two-flop synchronizer in
the register port. The level falls one ``clk_core`` cycle before
``smp_ready`` rises, and CORE_RESET falls at the second rising edge of
``clk_cfg`` after that, 5 to 10 ns later. A COMMAND write whose request is
seen at or before that edge is refused, so a master that has reset the core
waits for STATUS to show CORE_RESET low before it writes a command, rather
than for a count of ``clk_core`` cycles. After a register port reset, CORE_RESET
shows the core's reset level from the first access.

At the end of a run the core raises its done level one ``clk_core`` cycle
after the edge that takes the last merged word. The register port copies
every result register and sets DONE at the third rising edge of ``clk_cfg``
after that, once the level has passed its two-flop synchronizer. The copy
therefore lands 2 to 3 ``clk_cfg`` cycles after the done level rises, which
is 10.7 to 15.7 ns, or 15 to 22 ``clk_core`` cycles, after the last merged
word at 714 ps (16 to 24 cycles at 666 ps). A read returns the registers as
they stand at the edge that sees its request:

- a read whose request is seen at or before the edge of the copy returns the
  previous copy, and one seen after it returns the new copy, with DONE set;
- a read requested before the last merged word is taken therefore always
  returns the previous copy;
- a read requested between the last merged word and the first STATUS read
  that shows DONE can return either copy, but once one result register has
  returned the new copy no later read returns the previous one;
- every read after a STATUS read that shows DONE returns the new copy.
