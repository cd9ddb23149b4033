Run full2_eco2: the ECO with the port hold margin, every signal routed again
============================================================================

``full2_eco2`` is ``make -o final signoff-eco FLOW_VARIANT=base_eco2 ECO_VARIANT=base_eco3 NUM_CORES=4`` in the
checkout of ``full2`` fast-forwarded to ``88fbdf7``, on ``full2_eco``'s ``6_final.odb``. ``2_floorplan.odb`` and
``scan_chains.txt`` of ``full2`` were copied into the ``base_eco2`` folders by hand, since the ECO target reads them
from the variant that it starts from. It took 143 minutes on 4 threads, sign-off included.

Cause of ``full2_eco``'s hold miss
----------------------------------

The flow's and sign-off's constraints give ``scan_in[0]`` the same driving cell, the same minimum input delay (0 from
the mean clock arrival) and the same kind of reference register. On ``full2_eco``'s database with the flow's SPEF, the
path read +0.87 ps at FF (sign-off: -0.74 ps); the 1.6 ps between them is the extraction. The path is a port, one
buffer and the scan input of a register whose clock arrives 23 ps after the mean, so it needs about 35 ps of data
delay. The flow's own final report of ``full2`` read +0.81 ps, so the flow saw it short too. In ``full3``'s tree step
the same path read +8.84 ps after the flow's hold repair to a 15 ps margin: the repair leaves some port paths under its
margin, for a reason not found, and routing takes the rest. ``flow/port_hold.tcl`` (``88fbdf7``) gives the paths from
input ports a margin of 25 ps of their own after the tree and in the ECO.

Result
------

The ECO put 94 port hold buffers (83 paths in round one, 11 in round two), split no net and routed every signal again
(``ECO_ROUTE = all``, the only mode at that commit). Sign-off: ``SIGNOFF FAIL``, 26 checks passed.

- hold: +10.51 ps at FF. The port paths now pass.
- setup: -3.52 ps at SS on 3 endpoints, TNS -4.5 ps::

      fail setup/func/SS: -0.003521 ns (at least 0), g_lane[0].u_lane/u_curvature.factor_s18[6]$_DFF_P_/QN to
      g_lane[0].u_lane/u_products.curvature_low_s19[29]$_DFF_P_/D; 3 of 11083 endpoints miss

  ``full2_eco`` read +21.31 ps on the same database before this ECO. None of the 94 buffers is on that path: routing
  every signal again moved it, clock nets included (the launch leaf ``clkbuf_leaf_3_clk_core`` drives 26 fF).
- record: failed, since setup moved beyond the recorded figure's tolerance (no ``--record`` was given).
- IR drop 1.40%, DRC 0, router 0, 60.1 mW.

This is why ``ECO_ROUTE = touched`` (``221151d``) keeps every untouched wire. A touched-only ECO of this database
(``base_eco4``) was stopped in detailed routing, to free the cores for ``full3``'s ECO.
