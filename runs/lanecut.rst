Run lanecut: three more lane cuts (rejected)
============================================

``lanecut`` is ``make place`` of the RTL of ``af41690`` with the three lane stages that missed in ``trial2`` cut
again (stages 4, 11 and 15), which makes the lane 22 stages long and the latency 61 cycles. The lane bench, the
top-level bench, the coverage and the mutants passed on it. It was not committed, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial2`` (20 stages)
     - ``lanecut`` (22 stages)
   * - Cells after synthesis
     - 63,926 (lane 50,177)
     - 68,223 (lane 54,380)
   * - Core
     - 174.69 x 115.02 um
     - 177.93 x 117.18 um
   * - Setup WNS and TNS after global placement, SS
     - -39.6 ps, -0.96 ns
     - -58.0 ps, -1.78 ns
   * - Lane stages in the 0 to 178 ps window
     - 17 of 20
     - 17 of 22
   * - Global placement overflow
     - 6 tiles
     - 1 tile

The three stages that were cut passed, and five others failed::

    stage 19   -53.2  u_weight.linear_high_s19[22]   from u_weight.difference_s18[5], SDFHx1 on 27.4 fF
    stage 21   -58.0  u_products.curvature_high_s21[24]   from u_weight.weight_s20[11], SDFHx1 on 28.6 fF
    stage 15   -21.6  u_weight.scale_middle_s15[13]   from u_weight_table/weight[1]

The two worst paths start at single-size scan flops that drive three partial products over long nets. No
timing repair runs before the clock tree, so placement figures leave them unrepaired. The lane also grew by 4,203
cells with only 192 more flops, most of them in stages whose RTL did not change, because ABC mapped the whole lane
differently.

The clock-tree step of ``full1`` then repaired the 20-stage lane into the window (every stage between 15.5 and
73.8 ps, see ``full1.rst``). The extra cuts were therefore dropped, and the lane stays at 20 stages.
