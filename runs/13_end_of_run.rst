The end of a run in the testbench, and the bench at ten clock phases
====================================================================

Release 1.1 left the 1.50 GHz grade unsigned partly because the testbench's
run test=registers failed at 666 ps (runs/10). Its watch loop read CAPTURE
once more after the last merged word and expected the previous copy, while
the register port may already have copied the new results by then. The
interface now states when the copy lands and what a result read returns
around it (the paragraphs after the collision table in the interface
document), and the bench checks exactly that.

Result reads by request time
----------------------------

The new check was written from the interface document alone. A read of
COUNT, CAPTURE, MASKED, SEGMAP or CYCLES is judged by the time at which the
bench raised ``cfg_req``:

- requested before the last merged word is taken, it returns the previous
  copy;
- requested after that word and before a STATUS read has shown DONE, it
  returns either copy, and never the previous one once any result read has
  returned the new one;
- requested after DONE has been seen, it returns the new copy.

The watch loop of test=registers now reads on past the last merged word
under these rules. After it, the run reads all 19 result registers and then
STATUS back to back until DONE is seen, so that every run of test=registers
has reads on both sides of the copy. Each run whose results are copied
prints a line with the last merged word's time and its phase in the
``clk_cfg`` cycle. ``tb/mre_tb.sv`` grew by 138 lines and lost 3 against
release 1.1 (``git diff --stat b176260``), including the two mends below and
the ``+cfg_offset_ns`` argument.

Reads seen in test=registers (simulator, clean RTL):

======  ======  ==============  ============  ===================
period  offset  last word (ns)  phase (ns)    first new read (ns)
======  ======  ==============  ============  ===================
0.625   0.0     25032.175       4.675         25053.500
0.666   1.37    26136.837       2.967         26149.870
0.714   0.0     27447.945       0.445         27468.500
0.800   0.0     29818.800       1.300         29838.500
======  ======  ==============  ============  ===================

Deliberate faults
-----------------

Two ``[[fault]]`` entries in the sign-off configuration plant a fault in a
copy of the RTL, and each must fail ``bench:run/test=registers``. A run of
``signoff run --only lock,design,bench,faults`` caught both.

=====================  =====================================  ==================  ===================
fault                  what it does                           new bench           release 1.1 bench
=====================  =====================================  ==================  ===================
``early_done``         the core raises done 48 merged words   fails at 714 and    fails at 714 and
                       before the last                        666 ps              666 ps
``late_capture_copy``  CAPTURE copied 20 ``clk_cfg`` cycles   fails at 714 and    passes every run at
                       after the other registers and DONE     666 ps              714 and 666 ps
=====================  =====================================  ==================  ===================

The release 1.1 bench catches the early done with the same read (its
watch loop already expected the previous copy during the run), and with
CYCLES, which is copied while still counting. It misses the late CAPTURE
copy, since it reads CAPTURE about 40 cycles after DONE. Done raised 8 or 24
words early was caught by neither bench: a read requested before the last
word is answered at most 5 ns later, and the copy lands 10.7 to 15.7 ns after
done rises, so the rules can only see a done that leads by about 26 ns or
more.

The suggested fault of one register copied one ``clk_cfg`` cycle late
cannot be seen at this port. Accesses are at least two cycles apart, so no
read can prove that the copy has already happened when the late register is
read one cycle after it. Lags of 1 to 12 cycles on CYCLES and of 1 to 8 on
CAPTURE passed test=registers at 16 pairs of period and offset. The bench
would need to predict the copy edge from the last merged word to see them.
We list that as a weakness of the check, together with two of its branches
(a value that is neither copy, and a read after DONE that is not the new
copy) that no fault has yet made fail.

Ten phases
----------

``make bench-phases`` runs every bench run on the RTL at each pair of core
period and ``clk_cfg`` start offset in ``tests/cases/bench_phases.txt``,
four at a time with a 60 s limit each, and fails on any run that fails,
stops, crashes or prints nothing. It also fails unless the last merged
words of the ten test=registers runs fall into all eight eighths of the
``clk_cfg`` cycle. The offset moves that phase by 0.6 ns at most, because
START is written on ``clk_cfg``, so the period sets it (1 ps of period moves
it about 0.25 ns). The pairs were found by trial over 1,000 runs of
test=registers.

======  ======  ============
period  offset  phase (ns)
======  ======  ============
0.625   3.75    4.681
0.640   1.95    2.190
0.660   1.75    4.060
0.666   1.37    2.967
0.666   0.25    3.421
0.680   0.55    0.930
0.714   1.37    0.503
0.714   2.55    0.751
0.726   0.45    3.447
0.800   0.15    1.550
======  ======  ============

Its bad case, ``make test-bench-phases``, raises done 20 merged words early
and must fail a run that passes on the RTL. It fails test=registers at
0.726 and 0.800 ns only, so it is caught only by pairs that sign-off does not
run.

Failures found
--------------

The first runs of the target, with the result checks above but before the
mends below, failed one run of 120. The release 1.1 bench failed the same
run, and test=registers at both 666 ps pairs:

::

   FAIL  0.800 0.15 bist: FAIL, 47053.650 ns run bist: BUSY still set after 16 clk_cfg cycles (STATUS 00000101)

After the core reset in "CORE RESET DURING BIST" the bench waited a fixed
38 ``clk_core`` cycles and then wrote BIST. CORE_RESET falls 5 to 10 ns
after the core's reset level, and at 0.800 ns the request was seen exactly
at that edge, so the write was refused (STATUS 00001504), as the interface
requires. The refusal upset the rest of the test. A wider probe failed it at
1 of 3 offsets at 0.770 ns and at every offset from 0.780 ns. This is a
bench race. The bench now reads STATUS until CORE_RESET is low before that
write, and fails if it stays set for 8 ``clk_cfg`` cycles (seen to fail in a
scratch copy that holds the reset). The handshake test writes START with
N = 0 after a core reset in the same way. It never failed, since REFUSED is
expected either way, but at 0.625 ns the refusal came from CORE_RESET
rather than from the core, so it gets the same wait.

A sweep of all 12 runs at 0.625 to 0.800 ns in steps of 5 ps, at offsets of
0.15, 1.37 and 3.1 ns (1,296 runs), then failed one:

::

   FAIL  0.650 3.1 shift: ... merged word 0 (segment 0): expected 3e703e304272, seen 3e6f3e304271

After shift the bench changed the sample data in the time step of a
``clk_core`` edge, which took the word for address 1, and the next edge took
it again. The design stored what it was given, so this is a bench race too.
The bench now waits one ``clk_core`` cycle before it sends. The same sweep
then passed all 1,296 runs, and ``make bench-phases`` passed 121 items
(120 runs and the phase bins). No RTL changed.

Not run
-------

- Verilator ran each bench run at sign-off's offset only. The sweeps used the
  simulator.
- Other places send sample data straight after a register access. No sweep
  run failed there, and a repeated start word only restarts the read.
