Trial fast_t1: the 25-stage lane at 800 ps
==========================================

Trial ``fast_t1`` is the grade's first layout: the RTL of commit ``9e5d823`` (the lane re-cut into 25 stages,
doc/spec.rst, "1.25 GHz grade") in release 2.0's outline, floorplan, power grid and tree scripts, with the grade's
constraints, on 8 threads::

    make floorplan FLOW_VARIANT=fast NUM_CORES=8
    make place cts FLOW_VARIANT=fast NUM_CORES=8
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/fast.mk FLOW_VARIANT=fast NUM_CORES=8 grt

It took 73 minutes (23:37 to 00:50): synthesis and floorplan 6, placement 8, the tree stage 35, global routing with
its repair 24. CI's synthesis, floorplan and global placement of the grade on a clean clone of ``0441c3d`` gave the
same databases, byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fast_rtl20`` (20 stages)
     - ``fast_t1`` (25 stages)
     - Release 2.0 (``r21``), 889 ps
   * - Cells at synthesis, flops
     - 63,508, 5,344
     - 61,864, 6,711
     - 63,503, 5,344
   * - Starting utilization, free-row density at the floorplan
     - 55.67%
     - 56.07%, 53.05%
     - 55.67%, 52.5%
   * - Setup WNS at SS after global placement, placement estimates
     - -160.7 ps
     - -44.6 ps
     - -20.0 ps
   * - Cells, SLVT share at the tree stage
     - 73,519, 25.7%
     - 64,336, 19.6%
     - 66,447, 20.7%
   * - Utilization, free-row density at the tree stage
     - 60.51%, 58.34%
     - 57.91%, 54.94%
     - 57.65%, 54.61%
   * - Setup WNS and TNS at the tree stage
     - -79.75 ps, -31.19 ns
     - +9.73 ps, 0
     - +8.81 ps, 0
   * - Hold at the tree stage, hold buffers added there
     - +13.72 ps, 1,864
     - +13.84 ps, 1,811
     - +13.46 ps, 1,741
   * - Lane stages in the 0 to 160 ps window at the tree stage
     - 0 of 20
     - 25 of 25, +7.6 to +101.0 ps
     -
   * - Global routing: overflow, usage, wire length
     - not run
     - none, 15.72%, 348,043 um
     - none, 15.7%
   * - Setup and hold at global routing, after its repair
     - not run
     - +10.06 ps, +15.0 ps
     - +15.0 ps hold

The setup repair at global routing started from -34.09 ps on 479 endpoints, all in the lane, and ended at +10.06 ps
(``u_exp2.sum_middle_s11``) after 12.7 minutes, with 296 buffers added and 936 cells resized. Its hold repair added
161 buffers.

Lane stages at the tree stage
-----------------------------

``scripts/stage_balance.tcl`` with ``BALANCE_CELLS=1`` on ``4_1_cts.odb`` (placement estimates, propagated clocks,
SS)::

    lane  stage    slack ps  limit ps     result worst register
    0     1            91.7  0 to 160.0   pass   u_log2.leading_s1[0]
    0     4             7.6  0 to 160.0   pass   u_log2.base_s4[31]
    0     7             8.3  0 to 160.0   pass   u_exp2.power_part_s7[0][59]
    0     14          101.0  0 to 160.0   pass   u_recip.c0_rounded_s14[25]
    0     16            8.7  0 to 160.0   pass   u_weight.scale_part_s16[3][25]
    0     23            8.1  0 to 160.0   pass   u_products.curvature_part_s23[3][23]
    stage_balance: PASS, 3983 registers in 25 stages, 2 with a tied input

Twenty stages end below 35 ps, within 25 ps of the repair's 10 ps margin, so the lane has little slack to give. Stages
1 and 14 are short: stage 1 holds only the magnitude and the leading-zero count of the difference, after the neighbour
select's long wire, and stage 14 the reciprocal's table read. Synthesis merged ``u_recip.segment_s13`` into the
reciprocal's ROM read, as it does for the log2 unit's segment register, so the registers ``u_recip.c0``, ``c1``,
``c2`` and ``c2_triple`` close stage 13, and the stage-balance report now counts them there. The sign-off
configuration's ``[[retimed]]`` list for the grade is not written yet, because no routed netlist has been compared
with the RTL.

Clock tree and hold buffers
---------------------------

The tree scripts of release 2.0 built the grade's tree unchanged for 6,478 ``clk_core`` sinks (release 2.0: 5,111).
On placement estimates (``make clock-report-tree``) its mean insertion is 306.4, 238.7 and 200.3 ps at SS, TT and FF,
with a skew of 30.7, 28.0 and 28.6 ps, against 310.3 ps and 29.4 ps for release 2.0 at SS on the same estimates, which
routed to 239.0 and 24.4 ps. The worst branch sits 19.9 ps from the ungated mean at SS on these estimates, which the
timing ECO balances again on the extracted layout.

Hold buffers at global routing (``scripts/hold_buffers.tcl`` with ``HOLD_STAGES="3_place 4_1_cts 5_1_grt"``)::

    class          3_place   4_1_cts   5_1_grt   total  chains
    SRAM inputs          0       541        43     584     172
    scan shift           0       452        90     542     470
    input ports          0       692         0     692     135
    functional           0       273        28     301     234
    total                0      1958       161    2119    1011

The 2,119 are within the bar of 2,202, with 83 left for detailed routing and the ECO. Release 2.0's routed layout
holds 1,937 (``r2s``).

Congestion and layout
---------------------

``make congestion-map FLOW_VARIANT=fast`` found no overflowing edge. The busiest region is the window and loader logic
between the slice SRAMs' pin edges, as in release 2.0.

.. image:: fast_t1_congestion.png

.. image:: fast_t1_grt.png

The placement at global routing keeps release 2.0's arrangement: the lane (green) over the middle and east, the window
and slice logic (orange) between the slice SRAMs, and the configuration unit (purple) towards the south.

Result
------

The trial met setup with no overflow at global routing, so it went on to detailed routing, the timing ECO and
sign-off (``make signoff-layout FLOW_VARIANT=fast NUM_CORES=8 SIGNOFF_FLAGS=--record``) without a change of settings.

Detailed routing
----------------

``make signoff-layout FLOW_VARIANT=fast NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit ``47693ef`` (the RTL and
settings of ``9e5d823``) routed the layout in 60 minutes, with 12,050, 1,550, 958, 74 and then 0 violations (release
2.0 in ``r21``: 43 minutes, 11,460 to 0 in seven iterations), at a peak of 20.7 GB. The routed core is 58.17% used,
55.28% of the free rows, with 20.5% SLVT in 64,839 cells.

On sign-off's extraction of the routed layout, before the timing ECO, the project's reports read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fast_t1`` routed, 800 ps
     - Release 2.0 (``r21``, after its ECO), 889 ps
   * - Worst setup at SS (``make worst-paths``)
     - +22.61 ps (``u_exp2.unit_s12`` to ``u_recip.c0``)
     - +13.36 ps
   * - Worst hold at FF
     - +11.20 ps
     - +8.26 ps
   * - Lane stages within 0 to 160 ps (``stage_balance.tcl`` on SS)
     - 25 of 25, +22.6 to +115.6 ps
     - 20 of 20 within 178 ps
   * - ``clk_core`` mean insertion and skew at SS, TT, FF (``make clock-report``)
     - 238.9 / 178.5 / 144.9 ps, skew 33.4 / 25.6 / 21.7 ps
     - 239.0 ps, skew 24.4 / 19.3 / 17.4 ps
   * - Worst branch from the ungated mean at SS
     - +17.5 ps, which the timing ECO sizes again
     - +7.6 ps

Every one of these meets the grade's bars before the ECO but the branch balance, which the ECO's branch step
(``flow/branch_eco.tcl``) is there to finish.

Timing ECO
----------

The ECO (``flow/eco.tcl``, ``ECO_ROUTE=touched``) read sign-off's extraction at SS and FF::

    ECO: violations setup 0 hold 0 slew 0 clock_slew 0 scan_out 0 branch 51
    ECO: 200 clock cells resized for clock branch balance
    ECO: 3 buffers split the nets over the slew target
    ECO: route round 0 leaves 0 router markers

It sized 200 clock cells, which put every gated branch within -6.2 to +7.8 ps of the ungated mean of 241.5 ps at SS,
split one weight-table net over its slew target with 3 buffers, added no hold buffer, and routed the 280 changed nets
and 2,409 more whose M1 or M2 guides overlap the changed cells, with 6,660, 394, 136, 4, 2 and then 0 violations and 0
markers in the router's report. The layout therefore keeps the 2,119 hold buffers counted at global routing, within
the bar of 2,202.

Sign-off
--------

The scan flush passed (``SCAN FLUSH PASS``, all nine chains). Sign-off of ``fast_eco`` with ``--record`` ended::

    OPEN  bench        15 of 16 items passed   (test=reset_cfg, in signoff/pending)
    OPEN  coverage     1 of 2 items passed     (the same bench fault)
    OPEN  mutants      0 of 1 items passed     (the same bench fault)
    OPEN  gatesim      22 of 24 items passed   (reset_cfg on both netlists)
    PASS  goals        11 of 11 items passed
    SIGNOFF OPEN snowcap_mrf_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``fast_t1`` (``fast_eco``), 800 ps
     - Release 2.0 (``r21``), 889 ps
   * - Setup at SS, TT, FF
     - +10.94, +158.4, +213.2 ps
     - +13.36, +235.4, +280.7 ps
   * - Hold at SS, TT, FF
     - +28.1, +16.3, +8.03 ps
     - +26.8, +17.8, +8.26 ps
   * - ``clk_core`` arrival at SS, skew, clock pin slew
     - 220.7 ps, 22.4 ps, 37.4 ps
     - 219.6 ps, 23.0 ps
   * - Power, clock group
     - 66.56 mW (45.76 mW of cells, 0.952 nJ a voxel), 4.23 mW
     - 58.17 mW (39.67 mW, 0.917 nJ), 2.87 mW
   * - Static IR drop
     - 1.966%
     - 1.406%
   * - Cells at synthesis, placed
     - 61,859, 64,843
     - 63,503, 67,041

Power and IR drop rest on typical SRAM views and are estimates. The cells spend 45.76 mW against the bar of 46.2, 0.44
mW of room. ``runs/signoff.csv`` holds this run's figures (``--record``). The views, the latency report on the netlist
and the grade's arrival table were not built in this session.
