Trial synthesis and the lane count
==================================

The first full-size run took the RTL with ``LANES = 2`` and a 13-stage lane through synthesis and global placement
(variant ``base``, RTL of the working tree between commits ``7d30d03`` and ``163f53d``, ORFS with the speed script of ABC).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES = 2``
   * - Cells after synthesis
     - 97,911
   * - Cells in lane 0 and lane 1
     - 42,817 and 42,034
   * - Core at 56%
     - 205.1 x 135.3 um
   * - Setup WNS after global placement, SS
     - -722.5 ps
   * - Setup TNS
     - -575.6 ns

Each lane is more than twice the plan's 19,000 cells, because every multiply and wide sum is built from ripple-carry
adders (ASAP7 has no full-adder cell in the flow's map). The plan sets ``LANES`` within 1 to 4 to come nearest 50,000
cells:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells (estimate from this run)
     - Interval
     - Latency limit
   * - 1
     - about 56,000
     - 26 cycles
     - 69 cycles
   * - 2
     - 97,911 (measured)
     - 13 cycles
     - 56 cycles

``LANES`` is therefore 1 (commit ``163f53d``). The issue interval becomes 26 cycles (one voxel every 23.1 ns), and the
latency limit moves one-for-one to 69 cycles, which leaves room for a lane of up to 30 stages. The planned size of the
lane is corrected to the measured one rather than cut.

The stage-balance report on this run failed every stage by 420 to 720 ps, for example::

    0     2          -722.5  FAIL   g_lane[0].u_lane/u_log2.log2_s2[19]$_DFF_P_
    0     8          -521.0  FAIL   g_lane[0].u_lane/u_weight.weight_scale_s8[35]$_DFF_P_
    stage_balance: FAIL, 34 stages outside 0 to 177.8 ps

The lane was re-cut into 19 stages for the next run (see :doc:`delay_mapping`).
