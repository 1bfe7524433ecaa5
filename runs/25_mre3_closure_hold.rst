Derivative mre3: closure after the tree change, and the ECO's hold margin
========================================================================

The layout was rebuilt from the floorplan up, with the mirrored parameter
macros and the 40 ps tree of runs/24. It went through the timing ECO stage at
four threads. We read the paths on the final layout with the own SPEF, which
equals sign-off's, using ``make READS=3 closure-report``.

Setup by class
--------------

These are the worst func paths at SS, with 5% OCV and 21 ps of uncertainty:

=============  ==========  =====  =======  ==================================================
class          worst (ps)  cells  wire um  path
=============  ==========  =====  =======  ==================================================
lane           16.7        18     12.5     lane 5 ``stage4_reciprocal[11]`` to ``stage5_high[15]``
correction     21.1        15     11.2     slice 0 ``stage3_gain[1]`` to ``stage4_low[69]``
estimator      27.7        19     5.7      slice 1 ``sample_difference[47]`` to ``sums_error[8]``
port           28.4        12     111.9    ``mrg_ready`` to ``u_fifo.fill[3]``
macro_read     51.2        12     244.9    slice 1 sample macro 0 ``rd_out[32]`` to ``bist_mismatch[0]``
read_word      72.5        14     15.2     slice 1 ``stage2_segment_start`` to correction
lane_input     98.5        11     93.2     slice 1 correction to lane 4
median         126.2       5      106.2    ``stage4_valid`` to slice 1's pass-1 gate
=============  ==========  =====  =======  ==================================================

Three endpoints are under 20 ps, all of them lane reciprocal to stage 5. In
release 1.4 there were 39, spread over the slices' correction and estimator
pipelines and the lanes' reciprocal. The worst lane path launches at 324.7 ps
and captures at 278.1 ps. Those are the late and early arrivals with the 5%
derates, and 42.4 ps of that spread comes back as reconvergence pessimism, so
the tree costs the path 4.2 ps. Its wire is 12.5 um over 18 cells, and the
correction and estimator paths are just as short. These three classes are
therefore bound by logic depth. We found no placement or tree cause, and we
changed nothing for them. Sign-off's setup is +18.5 ps (lane 2
``stage4_reciprocal[3]`` to ``stage5_low[12]``).

Hold buffers of the ECO stage
-----------------------------

The ECO stage times SS for setup and FF for hold in one session, on extracted
wires, and repairs hold to a margin. We read the layout of the 40 ps tree
(runs/24) with the block's 10 ps margin:

- The ECO log says ``Found 57 endpoints with hold violations``. The repair
  took the worst from +2.75 to +13.58 ps, with 967 hold buffers and 118
  resized cells.
- Between ``route.def`` and ``final.def``, 1,079 cells named ``hold*`` were
  added (943 BUFx2 and 136 BUFx4). They form 1,028 chains (977 of one
  buffer, 51 of two). Traced forward through them, they serve 1,032
  endpoints: 796 scan inputs (SI), 129 register D pins, 35 macro write data
  pins, 2 macro address pins and 70 other cell inputs.
- At the routed stage, in the flow's timing, those endpoints had FF hold
  slack from 2.75 to 27.6 ps, with a median of 14.0 ps. Only 18 of them were
  under 10 ps. At SS the least was 9.14 ps. Every buffer therefore serves the
  FF corner, and most of them served endpoints that were already above the
  margin.
- Sign-off's extraction, read at the routed stage with the flow's SDC at FF,
  gives 0.83 ps at worst with no ECO buffer at all, and nothing under 0 at
  SS or FF. Over every endpoint under 30 ps it reads hold at most 4.7 ps
  lower than the flow's extraction.

The block's margin made the ECO insert far more than the sign-off needs. The
ECO margin is now 5 ps (``eco_hold_margin``), which covers the 4.7 ps
extraction difference. The placement and routing stages keep 10 ps, because
they work on estimated wires.

=========================================  ===============  ================
figure                                     ECO margin 10    ECO margin 5
=========================================  ===============  ================
endpoints under the margin (ECO log)       57               11
hold buffers inserted (ECO log)            967              201
cells resized                              118              30
hold cells, whole layout                   3,405, 4.10%     2,639, 3.26%
hold, flow after the ECO (FF)              +13.8            +10.8
hold, sign-off (worst mode and corner)     +13.1            +8.7 (shift FF,
                                                            ``cfg_wdata[8]``)
setup, sign-off                            +18.5            +18.5
cells, flow's count                        45,050           44,284
=========================================  ===============  ================

The 5 ps margin was set from a difference measured on one layout. A later
layout whose wires differ more would show it in sign-off's hold figure, which
is +8.7 ps here.
