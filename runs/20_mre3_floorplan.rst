Derivative mre3: floorplan decisions at the first placement
============================================================

We started from the plan: the nine sample macros flush with the north edge in
back-to-back pairs, the three parameter macros in a row at the north of the
east region beside the last sample macro, and the logic strip, 34.8 um tall,
under the row. Each floorplan was judged at placement (``make READS=3 place
timing image``, ideal clocks, placement parasitics, func at SS) by the worst
paths, where each unit's cells stood, and the placed density of the strip and
of the east region. All runs were in the working checkout before commit
c54e78e, which holds the kept floorplan.

Parameter macros at the north of the east region
------------------------------------------------

Macros at x = 232.05, 248.41 and 264.77 um, y = 160.464 um. The worst path
ran from slice 1's BIST expect register, which the placer had put by the
parameter macros, to a mismatch flop in the strip:

::

    Startpoint: g_read[1].u_slice.bist_expect2$_DFF_P_   at (229.9, 154.7) um
    Endpoint: g_read[1].u_slice.bist_mismatch[1]$_DFF_P_ at (111.7, 33.5) um
    ...
         1  208.7 1009.6 v rebuffer2053/Y (BUFx2_ASAP7_75t_L)
    ...
              -742.5   slack (VIOLATED)

The compare logic of the read's four macros sat by the parameter macro, so the
path crossed about 250 um three times. The placer had also pulled every
slice's estimator (centres at x = 267 to 287 um) and correction into the east
region, toward the parameter macros, and left the strip at 28.3% against
33.1% in the east region. The data of each read would have run 200 um east
and back.

Parameter macros within their reads
-----------------------------------

Each parameter macro moved into the row, within its read's three sample
macros, between the channel of a pair's east-facing macro and a channel of its
own: read 0 between sample macros 1 and 2, read 1 between 3 and 4, read 2
between 7 and 8. The row grew to 272.1 um and the east region shrank to
30.1 um. Flush with the north edge, the rows under each parameter macro
(16.4 um between two halos) ended under the next channel's blockage, and
detailed placement stopped:

::

    [WARNING DPL-9532] 1362 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_128_9_Right_7.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

With a minimum row width of 17 um those rows go, but the macros' pins then
stood 125 to 166 um above the strip, and the worst path was -623.6 ps. With
each parameter macro at the foot of its space, level with the sample row, its
pins face the strip like the sample macros' control pins, and the space above
it holds no rows.

Placement density
-----------------

At the flow's density of 0.40 the strip and the east region ran at 45%, and
the placer spread the slices along the strip: read 1's estimator stood under
read 0's macros and read 2's under read 1's, and slice BIST mismatch flops
went into the east region. At 0.60 the units stayed nearer their macros.

=====================================  ============  ==========  =========  ================
floorplan                              worst (ps)    TNS (ps)    failing    strip / east
=====================================  ============  ==========  =========  ================
plan, parameter macros north-east      -742.5        -2,703.7    46         28.3% / 33.1%
within reads, flush north, 0.40        -623.6        -8,071.0    -          45.1% / 45.0%
within reads, level with row, 0.40     -598.6        -3,031.6    25         45.0% / 44.5%
within reads, level with row, 0.60     -497.2        -6,782.0    -          46.8% / 41.4%
=====================================  ============  ==========  =========  ================

The failing column counts endpoints up to 3,000, where it was read. The worst
paths at 0.60 were the slice BIST compare and the slices' write data to their
sample macros. Both are mended by the repair after the clock tree: the routed
layout of the same floorplan met setup with +7.3 ps at SS and missed hold by
0.7 ps at FF, which the ECO stage repaired. At a density of 0.50 the routed
layout missed setup by 84.2 ps, so 0.60 stayed.

Global routing left one gcell at the top of the strip, under sample macro 5,
one track over (usage 16, capacity 15), with the flow's 25% of each layer's
tracks held back. The detailed router finished that layout without a
violation. Holding back 20% left no overflow and the same slack at the
routing stage (+2.1 ps on global routes), so the derivative's settings hold
back 20%. The strip carries every west-east net of the block.

Kept floorplan
--------------

The kept layout (commit c54e78e) after the routing stage read +4.3 ps of
setup at SS and +0.4 ps of hold at FF in the flow's timing, and sign-off's
slack check found one write-data pin of sample macro 2 0.04 fs short of hold:

::

    fail hold/func/FF: -3.8e-05 ns (at least 0), g_read[0].u_slice.sample_port_data[26]$_DFF_P_/QN to g_read[0].u_slice.u_sample2.u_macro/wd_in[26]; 1 of 16132 endpoints miss

The derivative's layout therefore always takes the ECO stage, which repairs
hold on extracted parasitics, and reads +4.3 ps of setup and +13.5 ps of hold
in the flow's timing. Register port, BIST control and sequencer stand in the
strip by the south pins, since the east region is now one column of 26 um of
rows that holds the merge lanes and the output FIFO.
