Run trial1: stock clock tree and global route
=============================================

To see the next stages early, the ``trial1`` database was taken on through the flow's own resizing, detailed
placement, clock tree and global route, with the stock settings: no SDC re-read after the tree, no SRAM clock pins on the
register tree and no hold margin. These steps are not yet the project's flow, so the figures only show where the work
lies.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Other
   * - Detailed placement
     - -108.2
     - -4.23
     - -11.9
     - utilization 56.8%
   * - Clock tree, after the flow's repair
     - -172.9
     - -4.57
     - 0.0
     - 78,466 instances, utilization 60.2%, setup skew up to 264 ps
   * - Global route
     - -152.9
     - -3.61
     - -0.6
     - no overflow (16.5% of the resources used), 381,859 um of wire

The flow's repair after the tree ended on the ``sl_ready`` output::

    5444* |     351 |    3169 |      721 |     18 |   586 |    +0.5% | -151.519 |    -4043.2 |    -3746.4 |    865 | sl_ready

The port budgets count from the mean clock arrival, which the stock flow does not see until the SDC is read again after
the tree, so the port paths are timed against an ideal clock here. Global route took 38 minutes on 6 threads and the
clock tree 13. The routing demand leaves room at 56% starting utilization.
