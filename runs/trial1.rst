Run trial1: the placed trial netlist
====================================

``trial1`` is the first run of the committed flow with every hook in place: delay-mapped synthesis, the 3:2 outline from
56% utilization, macros and pins by query, the power grid, the scan swap, global placement, the scan stitch and the SLVT
recovery. Its RTL is the same as that of ``abc1``, so the netlist and the timing are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - core 177.12 x 116.64 um (1.52:1), die 181.44 x 120.96 um, mid band 32.6 um
   * - Utilization
     - 56.17% at the floorplan, 56.83% after global placement (``scripts/utilization``)
   * - Cells
     - 67,841 after synthesis, 69,264 after global placement
   * - Threshold voltages
     - LVT 25.8%, RVT 53.5%, SLVT 20.6% (``scripts/slvt_share``)
   * - Scan
     - 4,875 flops on nine chains, 233 on ``clk_cfg`` (``scripts/check_floorplan``)
   * - Setup
     - WNS -104.8 ps, TNS -6.58 ns
   * - Hold
     - -11.5 ps before any hold repair
   * - Overflow estimate
     - 84 tiles (0.12%), total 3.38

Every check after global placement passed: no unconstrained endpoint, no constraint that matches nothing in either mode,
every supply connected, the five macros legal, and every floorplan and scan item of ``scripts/check_floorplan``.

Setup misses in 8 of the 19 lane stages (``make stage-balance FLOW_VARIANT=trial1``)::

    0     3           -26.4  FAIL   g_lane[0].u_lane/u_log2.total_s3[18]$_DFF_P_
    0     8           -25.5  FAIL   g_lane[0].u_lane/u_exp2.sum_low_s8[40]$_DFF_P_
    0     12          -36.2  FAIL   g_lane[0].u_lane/u_recip.sum_high_s12[25]$_DFF_P_
    0     16         -104.8  FAIL   g_lane[0].u_lane/u_weight.square_high_s16[34]$_DFF_P_
    0     18          -76.9  FAIL   g_lane[0].u_lane/u_products.curvature_high_s18[25]$_DFF_P_
    stage_balance: FAIL, 8 stages outside 0 to 177.8 ps

Stages 16 and 18 are the squaring and the curvature product, whose final adders are wider than the others. The other
misses are within 40 ps. No stage is too short: the largest slack is 99.4 ps, inside the 178 ps window. The next step is
to move part of the final adds of stages 16 and 18 into stages 17 and 19, which have 34 and -2 ps.

Not checked in this run: the clock tree, hold repair, routing, and the shift mode's timing, which OpenSTA cannot see
through a clock gate whose test enable is held at 1 before the tree is built.
