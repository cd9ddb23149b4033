Runs
====

Every run is the flow at the commit named, on 6 to 8 threads. Slack is at SS with 5% derates and 27 ps of setup
uncertainty. Up to ``trial2`` it is on placement parasitics, from ``flow/place_checks.tcl``, and area is the
standard-cell area over the core after global placement. For ``full1`` and later runs it is sign-off's, on extracted
parasitics, with hold the worst of SS, TT and FF, and area is the utilization of the routed core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - ``base``
     - between ``7d30d03`` and ``163f53d``, ``LANES = 2``
     - global placement
     - -722.5
     - -575.6
     - -11.3
     - 65 tiles
     - not routed
     - 97,911
     - 205.1 x 135.3 um core, 63.5%
   * - ``abc1``
     - ``163f53d``, ``LANES = 1``, ABC delay map
     - global placement
     - -104.8
     - -6.6
     - -11.5
     - 84 tiles
     - not routed
     - 67,841
     - 177.1 x 116.6 um core, 56.8%
   * - ``trial1``
     - ``e1e6ab7`` with SLVT recovery in the flow
     - global placement
     - -104.8
     - -6.6
     - -11.5
     - 84 tiles (0.12%)
     - not routed
     - 67,841 (69,264 placed)
     - 177.1 x 116.6 um core, 56.8%
   * - ``trial1`` (stock tree)
     - ``e1e6ab7``
     - global route
     - -152.9
     - -3.6
     - -0.6
     - none
     - not routed
     - 78,466 instances
     - 60.2%
   * - ``trial2``
     - ``3cc9e2d``, lane of 20 stages
     - global placement
     - -39.6
     - -0.96
     - -11.4
     - 6 tiles (0.01%)
     - not routed
     - 63,926 (63,736 placed)
     - 174.7 x 115.0 um core, 56.2%

   * - ``lanecut``
     - ``af41690`` with 22 lane stages (not committed)
     - global placement
     - -58.0
     - -1.78
     - -10.2
     - 1 tile
     - not routed
     - 68,223 (67,967 placed)
     - 177.9 x 117.2 um core, 56.2%
   * - ``full1``
     - ``682ecae``, RTL frozen
     - GDS, whole sign-off run
     - +12.35
     - 0
     - +3.6
     - none
     - 0
     - 63,921 (70,406 placed)
     - 174.7 x 115.0 um core, 59.9%
   * - ``full1_eco``
     - ``full1`` with ``flow/eco.tcl``
     - detailed routing, stopped by DRT-1231
     - not measured
     - not measured
     - not measured
     - none
     - 282 router violations before the stop
     - 70,406 plus 270 ECO cells
     - not measured
   * - ``full2``
     - ``788c3d5`` (flow at ``c514074`` and ``788c3d5``), ``make signoff`` on a clean clone
     - GDS, whole sign-off run
     - +22.16
     - 0
     - -0.72
     - none
     - 0
     - 63,921 (69,946 placed)
     - 174.7 x 115.0 um core, 59.2%
   * - ``full2_eco``
     - ``full2`` with ``flow/eco.tcl`` and ``flow/pdn.tcl`` of ``3e0cab4`` (grid rebuilt at 10.8 um)
     - GDS, whole sign-off run
     - +21.31
     - 0
     - -0.74
     - allowed, cleared by the router
     - 0
     - 70,089 placed
     - 174.7 x 115.0 um core, 59.3%
   * - ``full1_eco2``
     - ``full1`` with ``flow/eco.tcl`` of ``2d2692e`` and the slew split
     - GDS, whole sign-off run
     - +21.58
     - 0
     - +8.28
     - none
     - 0
     - 70,425 placed
     - 174.7 x 115.0 um core, 59.9%
   * - ``full2_eco2``
     - ``full2_eco`` with ``flow/eco.tcl`` of ``88fbdf7`` (port hold margin, every signal routed again)
     - GDS, whole sign-off run
     - -3.52
     - -0.0045
     - +10.51
     - allowed, cleared by the router
     - 0
     - 70,173 placed
     - 174.7 x 115.0 um core, 59.3%
   * - ``full3``
     - ``88fbdf7``, ``make signoff`` on a clean clone
     - GDS, whole sign-off run
     - +13.47
     - 0
     - +5.75
     - none
     - 0
     - 63,921 (70,067 placed)
     - 174.7 x 115.0 um core, 59.3%
   * - ``full4``
     - ``2555da6``, SRAM clock buffers; sign-off of the routed layout at ``85aac3f``
     - GDS, whole sign-off run; the ECO stopped
     - +17.99
     - 0
     - +6.40
     - none
     - 0
     - 63,921 (70,034 placed)
     - 174.7 x 115.0 um core, 59.2%
   * - ``full5``
     - ``5c052ee``, one ``make signoff`` on a clean clone; release 1.0
     - GDS, whole sign-off run, views and reports; the release run
     - +17.99
     - 0
     - +6.40
     - none
     - 0
     - 63,921 (70,034 placed)
     - 174.7 x 115.0 um core, 59.2%
   * - ``full6``
     - ``3df3249``, one ``make signoff`` on a clean clone; release 1.1, same layout as ``full5``
     - GDS, whole sign-off run, views and reports; the release run
     - +17.99
     - 0
     - +6.40
     - none
     - 0
     - 63,921 (70,034 placed)
     - 174.7 x 115.0 um core, 59.2%
   * - ``eco1``
     - working tree before ``06b1d04``; the ECO's router on the whole database
     - ECO's first route pass, stopped
     - not timed
     - not timed
     - not timed
     - not read
     - 11,183 router violations
     - 70,038 placed
     - as ``full6``
   * - ``eco2``
     - as ``eco1``; every other net held as a special net, from ``.odb``
     - ECO route, stopped at 2 to 5 violations; router crash on a shorter run
     - not timed
     - not timed
     - not timed
     - not read
     - 2 to 5 router violations
     - 70,038 placed
     - as ``full6``
   * - ``eco3``
     - as ``eco2``, from DEF; nets over the gates released (30 rerouted)
     - ECO route
     - not timed
     - not timed
     - not timed
     - not read
     - 0 router violations
     - 70,038 placed
     - as ``full6``
   * - ``eco4``
     - ``ad5d0b4``, ECO ``slice_tag`` on ``full6``'s ``base_eco``; held nets released by the router's violations
     - GDS, whole sign-off run of ``snowcap_mrf_slice_tag`` (``--record``)
     - +17.99
     - 0
     - +6.40
     - none
     - 0
     - 63,503 (70,038 placed)
     - 174.7 x 115.0 um core, 59.2%
   * - ``full7``
     - ``2c4ca40``, one ``make signoff`` on a clean clone at the release bars; release 1.2, ECO ``slice_tag`` on
       ``full6``'s layout
     - GDS, both sign-off runs with ``--release``, views and reports
     - +17.99
     - 0
     - +6.40
     - none
     - 0
     - 63,503 (70,038 placed)
     - 174.7 x 115.0 um core, 59.2%
   * - ``r2a``
     - ``a08b48b`` (placement of ``32c420d``); release 2.0's RTL with the designed clock tree, clock nets renamed by
       hand after routing
     - GDS and one sign-off run with ``--record``, reports; views stopped on three dangling buffers
     - +20.88
     - 0
     - +8.93
     - none
     - 1
     - 63,503 (67,070 placed)
     - 174.7 x 115.0 um core, 57.9%
   * - ``r2r``
     - ``3afb1e1``, one ``make signoff`` on a clean clone at the release bars; release 2.0, the designed tree with gate
       copies above 84 registers and the branch ECO
     - GDS, one sign-off run with ``--release``, views and reports
     - +13.91
     - 0
     - +8.49
     - none
     - 0
     - 63,503 (67,041 placed)
     - 174.7 x 115.0 um core, 57.9%
   * - ``r2s``
     - ``aad048c``, one ``make signoff`` on a clean clone at the release bars; release 2.0, as ``r2r`` with the tree
       builder's roots on ``clock_upper`` and the ECO's route judged by its router report (0 markers)
     - GDS, one sign-off run with ``--release``, views and reports
     - +13.36
     - 0
     - +8.26
     - none
     - 0
     - 63,503 (67,041 placed)
     - 174.7 x 115.0 um core, 57.9%
   * - ``compact_c1``
     - ``40bf240``, compact derivative, release 2.0's floorplan in the 166.104 x 110.700 um die
     - global routing after the tree stage
     - -5.37 (global routing)
     - -0.017
     - +15.22
     - none
     - not routed
     - 63,503
     - 161.8 x 106.4 um core, 67.6%
   * - ``compact_c2``
     - ``40bf240``, compact derivative, spine 26 um
     - global routing after the tree stage
     - +4.07 (global routing)
     - 0
     - +15.08
     - none
     - not routed
     - 63,503
     - 161.8 x 106.4 um core, 67.6%
   * - ``compact_c3``
     - ``40bf240``, compact derivative, mouths 2.16 um
     - global routing after the tree stage
     - -6.44 (global routing)
     - -0.012
     - +15.07
     - none
     - not routed
     - 63,503
     - 161.8 x 106.4 um core, 67.6%
   * - ``compact_c2`` (routed)
     - ``acdf87d``, trial ``compact_c2`` carried to sign-off with ``--record``, the target finished by hand after the
       ECO
     - GDS, one sign-off run, views and reports
     - +15.48
     - 0
     - +8.65
     - none
     - 0
     - 63,503 (67,138 placed)
     - 161.8 x 106.4 um core, 67.6%
   * - ``r21`` (release 2.0)
     - ``1bea7f0``, one ``make signoff`` of both configurations on a clean clone; release 2.1, same layout as ``r2s``
     - GDS, whole sign-off run, views and reports; the release run
     - +13.36
     - 0
     - +8.26
     - none
     - 0
     - 63,503 (67,041 placed)
     - 174.7 x 115.0 um core, 57.9%
   * - ``r21`` (compact derivative)
     - ``1bea7f0``, the same run; same layout as ``compact_c2``
     - GDS, whole sign-off run, views and reports; the release run
     - +15.48
     - 0
     - +8.65
     - none
     - 0
     - 63,503 (67,138 placed)
     - 161.8 x 106.4 um core, 67.6%
   * - ``r22`` (release 2.0)
     - ``f5eec35``, one ``make signoff`` of both configurations on a clean clone; release 2.2 with the configuration
       port's fix, signed off again with ``3c8827b``'s crossing entry
     - GDS, whole sign-off run, views and reports; the release run
     - +13.98
     - 0
     - +8.14
     - none
     - 0
     - 64,034 (67,330 placed)
     - 174.7 x 115.0 um core, 58.0%
   * - ``r22`` (compact derivative)
     - ``f5eec35``, the same run, to the routed layout; its ECO, which left 264 router markers, was replaced by one
       that routes every signal again (``93a8204``)
     - GDS, whole sign-off run, views and reports; the release run
     - +6.47
     - 0
     - +8.41
     - none
     - 0
     - 64,034 (67,212 placed)
     - 161.8 x 106.4 um core, 67.6%
   * - ``r22s`` (release 2.0)
     - ``2d5102f``, one ``make signoff`` of both configurations on a clean clone; the release run of release 2.2, the
       same figures as ``r22``
     - GDS, whole sign-off run, views and reports; the release run
     - +13.98
     - 0
     - +8.14
     - none
     - 0
     - 64,034 (67,330 placed)
     - 174.7 x 115.0 um core, 58.0%
   * - ``r22s`` (compact derivative)
     - ``2d5102f``, the same run; the same figures as ``r22``'s third ECO
     - GDS, whole sign-off run, views and reports; the release run
     - +6.47
     - 0
     - +8.41
     - none
     - 0
     - 64,034 (67,212 placed)
     - 161.8 x 106.4 um core, 67.6%
   * - ``fast_rtl20``
     - ``153d911``'s RTL (20 lane stages) with the 1.25 GHz grade's constraints and flow settings, at 800 ps
     - the tree stage with its repair
     - -79.75 (placement estimates)
     - -31.19
     - +13.72
     - not routed
     - not routed
     - 63,508 (73,519 at the tree stage)
     - 174.7 x 115.0 um core, 60.5%
   * - ``fast_t1``
     - ``9e5d823``, the grade's 25-stage lane, at 800 ps
     - global routing
     - +10.06 (global routing)
     - 0
     - +15.0
     - none
     - not routed
     - 61,864 (64,336 at the tree stage)
     - 174.7 x 115.0 um core, 57.9%

Records:

.. toctree::

   trial_synthesis
   delay_mapping
   trial1
   trial1_route
   trial2
   lanecut
   full1
   full1_eco
   full2
   full2_eco
   full2_eco2
   full3
   full4
   full4_views
   full5
   liberty
   full6
   eco_slice_tag
   full7
   baseline_1_2
   tree_trials
   r2a
   r2r
   r2s
   compact_trials
   compact_c2
   r21
   fast_rtl20
   fast_t1
   r22
   r22s
