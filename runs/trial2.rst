Run trial2: the re-pipelined lane
=================================

``trial2`` is ``make place`` at commit ``3cc9e2d``, with the lane re-cut into 20 stages (latency 59 cycles). It is
the same RTL as the lane's own trial run ``l2e``, apart from layout of the source, and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial1`` (19 stages)
     - ``trial2`` (20 stages)
   * - Cells after synthesis
     - 67,841
     - 63,926 (lane 50,177)
   * - Core
     - 177.12 x 116.64 um
     - 174.69 x 115.02 um (1.52:1)
   * - Utilization at the floorplan
     - 56.17%
     - 56.23%
   * - Setup WNS and TNS after global placement, SS
     - -104.8 ps, -6.58 ns
     - -39.6 ps, -0.96 ns
   * - Hold before repair
     - -11.5 ps
     - -11.4 ps
   * - Lane stages in the 0 to 178 ps window
     - 11 of 19
     - 17 of 20
   * - SLVT share
     - 20.6%
     - 20.4% (27.8% before recovery)
   * - Global placement overflow
     - 84 tiles
     - 6 tiles (0.01%)

The worst slack, -39.6 ps, is within 5% of the 889 ps period. Three lane stages still miss::

    0     4           -21.2  FAIL   g_lane[0].u_lane/u_log2.total_s4[19]$_DFF_P_
    0     11          -11.4  FAIL   g_lane[0].u_lane/u_recip.c0_s11[17]$_DFF_P_
    0     15          -19.3  FAIL   g_lane[0].u_lane/u_weight.weight_s15[16]$_DFF_P_
    stage_balance: FAIL, 3 stages outside 0 to 177.8 ps

ABC maps the whole lane in one run, and its down-sizing slows most stages to about the same flop-to-flop delay (665 to
691 ps at synthesis in 16 of 20 stages). A stage therefore gains only when it is the lane's worst. Synthesizing each lane
stage module on its own gave 139 to 291 ps of slack at synthesis for about 7,000 more cells, and still left three stages
failing after placement. The next step is to cut stages 4, 11 and 15 further, which the 30-stage limit allows.
