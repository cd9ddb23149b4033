Delay mapping and SLVT recovery
===============================

Run ``abc1`` took ``LANES = 1`` with the 19-stage lane (RTL of commit ``163f53d``) through global placement with
``ABC_AREA = 1``. That ORFS setting selects ABC's script that maps against the Liberty delays (``map -B 0.9``, then
buffering and sizing), where the speed script optimizes the AIG depth alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` (speed script, two lanes)
     - ``abc1`` (delay map, one lane)
   * - Cells after synthesis
     - 97,911
     - 67,841 (lane 54,038)
   * - Core
     - 205.1 x 135.3 um
     - 177.1 x 116.6 um
   * - Worst lane stage slack after global placement
     - -722.5 ps
     - -104.8 ps
   * - Lane stages in the 0 to 178 ps window
     - 0 of 26
     - 12 of 19
   * - SLVT share after global placement
     - 14.2%
     - 29.6%
   * - Global placement overflow
     - 65 tiles (0.07%)
     - 84 tiles (0.12%)

The stage table of ``abc1`` (``make stage-balance FLOW_VARIANT=abc1``), worst stages::

    0     3           -26.4  FAIL   g_lane[0].u_lane/u_log2.total_s3[18]$_DFF_P_
    0     16         -104.8  FAIL   g_lane[0].u_lane/u_weight.square_high_s16[34]$_DFF_P_
    0     18          -76.9  FAIL   g_lane[0].u_lane/u_products.curvature_high_s18[25]$_DFF_P_
    stage_balance: FAIL, 7 stages outside 0 to 177.8 ps

The delay map leaves 29.6% of the cells on SLVT, over the specification's 25%. ``flow/vt_recover.tcl`` swaps SLVT cells
with the most setup slack to their LVT twins, which share the footprint, in batches of 400 with the timing updated after
each batch. On the ``abc1`` database it swapped 6,178 cells in 283 s::

    vt_recover: 20471 SLVT of 71906 cells (28.5%), WNS -104.8 ps
    vt_recover: swapped 6178, now 14293 SLVT (19.9%), WNS -104.8 ps

The worst slack did not move. The recovery now runs after the scan stitch in every placement.
