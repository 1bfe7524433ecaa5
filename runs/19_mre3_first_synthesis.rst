Derivative mre3: first synthesis at three reads
===============================================

The derivative's RTL is revision A's with ``eco/rtl.patch`` and then
``mre3/rtl.patch``. Its first synthesis (``make READS=3 synth``, in the working checkout before
commit b61adbc) sized the outline and set the scan group table. The patch's
first version held the plan's estimate of the table, and commit b61adbc holds
the final one. The table does not change which registers exist, so both
syntheses have the same 7,782 flops.

==============================================  ===========  ===========
item                                            first table  final table
==============================================  ===========  ===========
cells, macros included                          38,820       38,778
flops                                           7,782        7,782
flops in synchronizers, not scanned             25           25
cell area with flops at scan size (um2)         6,148.5      6,148.5
macro area, 9 sample and 3 parameter (um2)      31,536.2     31,536.2
==============================================  ===========  ===========

Scan flops per unit, each with its registered reset copy, counted in
``build/mre3/synth.v`` without the synchronizers that ``unscanned.txt`` lists:

==========================================  =====
unit                                        flops
==========================================  =====
register port (``u_regs``)                  474
capture                                     145
read slice 0, 1 and 2                       1,279 each
median                                      308
merge lane 0                                219
merge lanes 1 to 5                          210 each
output FIFO with the erasure count          1,193
sequencer                                   471
BIST control                                60
total                                       7,757
==========================================  =====

A quarter is 1,939.25 flops, so each group must hold 1,843 to 2,036. With
revision A's table unchanged, slices 3 and 4 vanish and the groups stand near
2,460, 2,760, 1,130 and 1,410. The plan's first estimate balanced, but with
group 1 close to its bound:

=====  =========================================  ========  =====================================  ========
group  plan's first estimate                      flops     final table                            flops
=====  =========================================  ========  =====================================  ========
0      register port, capture, slice 0            1,898     register port, capture, slice 0, BIST  1,958
1      slice 1, median, lanes 0 and 1             2,016     slice 1, lanes 0 to 2                  1,918
2      slice 2, sequencer, lane 2                 1,960     slice 2, sequencer, lane 3             1,960
3      FIFO, BIST, lanes 3 to 5                   1,883     median, FIFO, lanes 4 and 5            1,921
=====  =========================================  ========  =====================================  ========

The first estimate put group 1 at +4.0% of a quarter. A search over every
assignment of the units to groups (a short script, run once and not kept)
found none better than 1.1% off, and the final table is one of those that
keep capture and slice 0 in group 0 and each slice in a group of its own. The
placement stage's stitch (``build/mre3/scan_groups.rpt``) counted the same
groups:

::

    scan flops 7757, a quarter 1939.2, register port flops 474 (in group 0)
    group 0    1958 flops    +1.0 %
    group 1    1918 flops    -1.1 %
    group 2    1960 flops    +1.1 %
    group 3    1921 flops    -0.9 %

At 62% and 3:2 the cells and macros need 60,782 um2 of core, which the
specification's section on the derivative turns into 746 rows by 5,595
sites. Nothing else was judged from this synthesis. Its timing report was
not read, since the flow's repair and the clock tree set the paths.
