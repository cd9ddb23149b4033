Runs
====

Every run is the flow of ``make place`` at the commit named, on 6 or 8 threads. Slack is at SS with 5% derates and
27 ps of setup uncertainty, on placement parasitics, from ``flow/place_checks.tcl``. Hold is the worst of both corners.
Area is the standard-cell area over the core after global placement.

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

Records:

.. toctree::

   trial_synthesis
   delay_mapping
   trial1
   trial1_route
   trial2
