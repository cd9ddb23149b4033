Run fast_rtl20: release 2.0's RTL at 800 ps
============================================

Run ``fast_rtl20`` is the first measurement of the 1.25 GHz grade. It synthesized release 2.0's unchanged RTL (20 lane
stages) with the grade's constraints (``constraints/func_fast.sdc`` and ``flow_fast.sdc``, ``clk_core`` at 800 ps) and
took it through the floorplan, placement and the tree stage with its timing repair, in release 2.0's outline, on 8
threads::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/fast.mk FLOW_VARIANT=fast_rtl20 DESIGN_LIST=design.json \
        NUM_CORES=8 synth floorplan place cts

The working tree was commit ``153d911`` with the grade's flow settings and constraints of the commit that adds this
record. The stage table below, not release 2.0's stage delays, is the basis of the grade's cut plan, because synthesis
sized every stage of release 2.0 just to meet 889 ps. It took 50 minutes (22:00 to 22:51): synthesis 2, floorplan 2,
placement 11, the tree stage 35.

Result
------

The tree stage's repair ended with ``[WARNING RSZ-0062] Unable to repair all setup violations``::

    worst slack max -79.75
    worst slack min 13.72
    tns max -31186.71

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage (``4_1_cts.odb``)
     - ``fast_rtl20``, 800 ps
     - Release 2.0 (``r21``), 889 ps
   * - Cells at synthesis
     - 63,508
     - 63,503
   * - Cells
     - 73,519
     - 66,447
   * - SLVT share (``scripts/slvt_share``)
     - 25.7%, over the limit of 25%
     - 20.7%
   * - Utilization of the core, free-row density (``scripts/utilization``)
     - 60.51%, 58.34%
     - 57.65%, 54.61%
   * - Setup WNS and TNS at SS, placement estimates
     - -79.75 ps, -31.19 ns
     - +8.81 ps, 0
   * - Hold buffers of the tree stage
     - 1,864
     - 1,741

Lane stages
-----------

``scripts/stage_balance.tcl`` with ``BALANCE_CELLS=1`` on the tree stage's database gave the worst setup slack of
every lane stage at SS, its registers, and the cells in its fan-in cone with their SLVT share. Release 2.0's slack on
its routed layout at 889 ps (``r21``, ``base_eco``) is beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Worst register
     - Registers
     - Cone cells
     - SLVT
     - Release 2.0 at 889 ps
   * - 1
     - -64.9
     - ``u_log2.c2[1]``
     - 86
     - 1,356
     - 34.7%
     - +45.8
   * - 2
     - -44.3
     - ``u_log2.c2_offset_s2[24]``
     - 88
     - 1,005
     - 23.1%
     - +42.8
   * - 3
     - -59.1
     - ``u_log2.c1_offset_s3[22]``
     - 97
     - 1,347
     - 31.7%
     - +30.2
   * - 4
     - -63.9
     - ``u_log2.total_s4[24]``
     - 51
     - 1,492
     - 25.9%
     - +30.3
   * - 5
     - -45.7
     - ``u_log2.log2_u_s5[18]``
     - 52
     - 291
     - 13.1%
     - +73.5
   * - 6
     - -61.0
     - ``u_exp2.part_high_s6[31]``
     - 88
     - 3,223
     - 38.3%
     - +31.7
   * - 7
     - -50.2
     - ``u_exp2.c1_s7[3]``
     - 110
     - 575
     - 8.9%
     - +36.1
   * - 8
     - -52.1
     - ``u_exp2.c2_offset_s8[25]``
     - 110
     - 1,192
     - 19.2%
     - +28.8
   * - 9
     - -57.6
     - ``u_exp2.sum_upper_s9[2][16]``
     - 171
     - 5,186
     - 38.1%
     - +30.3
   * - 10
     - -50.9
     - ``u_exp2.g_mantissa_s10[20]``
     - 79
     - 954
     - 22.7%
     - +45.2
   * - 11
     - -30.3
     - ``u_recip.c0_s11[13]``
     - 105
     - 1,522
     - 14.4%
     - +16.8
   * - 12
     - -60.3
     - ``u_recip.c2_offset_s12[24]``
     - 105
     - 859
     - 16.3%
     - +27.0
   * - 13
     - -66.6
     - ``u_weight.scale_middle_s13[20]``
     - 276
     - 8,033
     - 25.4%
     - +23.1
   * - 14
     - -51.1
     - ``u_recip.recip_s14[19]``
     - 115
     - 1,384
     - 22.8%
     - +31.9
   * - 15
     - -81.2
     - ``u_curvature.scaled_low_s15[26]``
     - 155
     - 4,897
     - 49.0%
     - +42.7
   * - 16
     - -60.5
     - ``u_weight.square_low_s16[22]``
     - 238
     - 5,953
     - 25.3%
     - +15.3
   * - 17
     - -60.2
     - ``u_curvature.factor_high_s17[24]``
     - 164
     - 3,323
     - 31.2%
     - +16.3
   * - 18
     - -31.5
     - ``u_curvature.factor_s18[20]``
     - 134
     - 262
     - 3.1%
     - +74.7
   * - 19
     - -69.0
     - ``u_products.potential_middle_s19[25]``
     - 310
     - 8,578
     - 26.1%
     - +23.9
   * - 20
     - -46.7
     - ``u_products.potential_s20[10]``
     - 85
     - 3,183
     - 36.7%
     - +13.4

A cell in the cones of two stages counts in both. Every stage misses, by 30.3 to 81.2 ps, after the repair had
already made a quarter of the lane's cone cells SLVT (up to 49% in stage 15). The misses follow release 2.0's slack at
889 ps less about 60 to 100 ps, so no stage is short of logic by a mapping detail alone: each holds about 700 to 750
ps of logic, where an 800 ps stage holds about 600 to 640 ps after clock-to-output, setup, uncertainty, the 5% derate
and the flow's 10 ps margin. A single cut in one stage would not help its neighbours, and cutting every stage would
give 40 stages against the limit of 30.

The worst paths at the tree stage (``scripts/worst_paths.tcl`` with ``PATHS_SPEF=placement``, 3,000 endpoints)::

    rank  slack ps  start unit                  end unit
       1    -79.75  g_lane[0].u_lane/u_recip    g_lane[0].u_lane/u_curvature   u_recip.exponent_s14[0] to u_curvature.scaled_low_s15[26]
      11    -68.23  g_lane[0].u_lane/u_weight   g_lane[0].u_lane/u_products    u_weight.square_s18[1] to u_products.potential_middle_s19[25]
      22    -64.03  u_neighbour_select          g_lane[0].u_lane/u_log2        u_neighbour_select.lane_diff[1] to u_log2.c2[1]
      24    -63.56  u_weight_table              g_lane[0].u_lane/u_weight      u_weight_table/weight[3] to u_weight.scale_middle_s13[20]

Endpoints outside the lane
--------------------------

Every endpoint with negative slack among the 3,000 worst ends in the lane. Two of the lane's unit pairs start outside
it, at the neighbour select's difference register and at the weight table's weight register, and are fixed inside
the lane, where the grade may add stages. The closest endpoints outside the lane all pass, and each has a fix that adds
no cycle should a later run move it below the flow's margin:

.. list-table::
   :header-rows: 1

   * - Start unit to end unit
     - Endpoints
     - Worst slack (ps)
     - Fix without a new cycle
   * - ``u_core_reset_sync`` to top-level registers
     - 63
     - +9.79
     - The synchronized core reset fans out to every control register: copy its last flop (register duplication)
       and size the copies
   * - Input ports to ``u_config_port``
     - 1
     - +26.55
     - Within the 4.5 ns port budget of ``clk_cfg``; sizing
   * - ``u_core_reset_sync`` to ``u_window``
     - 13
     - +40.54
     - The same reset copies
   * - ``u_issue`` to ``u_issue``
     - 69
     - +58.33
     - Sizing and threshold voltage

No unit outside the lane is left without a fix that keeps its cycle count.

Cut plan
--------

The lane is re-cut into 25 stages, one more in each of its units, with each unit's logic spread over its new stages,
which frees about a sixth to a third of every stage. The weight unit's delay line grows with the stages before it and
its work spreads over seven stages, and the weight is read at stage 15 (``LANE_WEIGHT_DELAY`` 15). The latency becomes
13 + 26 + 25 = 64 cycles, within the limit of 69. doc/spec.rst, "1.25 GHz grade", gives the stage table.

The SLVT share of 25.7% breaks the limit and the tree stage added 123 more hold buffers than release 2.0's, both
results of the repair's work on the missed stages. Both are read again at the grade's first trial.
