Run full1_eco: scripted ECO on the routed database
==================================================

``full1_eco`` is ``make eco`` on the routed database of ``full1`` (flow variant ``base_eco``), on 6 threads. It
reads the flow's extracted SPEF for both corners, drops the placement blockages, buffers the scan outputs that end on
a flop, repairs slew, setup and hold, and routes again every net whose pins changed or moved.

The script ran as planned up to detailed routing::

    ECO: buffered scan_out[3] with scan_out_buffer_3
    ...
    ECO: buffered scan_out[8] with scan_out_buffer_8
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0046] Found 234 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 264 hold buffers.
    ECO: 1121 nets to route again

The flow's slew check found 1 pin over the limit, where sign-off had found 16 at FF, so the slew repair will not
clear the electrical check alone. The 264 hold buffers come from the 15 ps hold margin against 3.5 ps of slack.

Detailed routing failed. Its first iteration swept every tile (25 minutes, 686 violations, where the full route of
``full1`` had 976 at the same point), the next left 282, and the one after stopped on a pin that the router could
not reach::

    [ERROR DRT-1231] Pin u_weight_table/zero\[13\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 99 DRT-1231

The flop's scan input sits on a net that the ECO did not touch, so the router lost the pin's access after the new
cells moved its neighbours. ``full1_eco`` therefore has no database and no sign-off figures, and the toml's
``[files]`` name ``full1``. The next round should also destroy the wires of the nets whose pins lose their access
points, route again, and add a slew margin to the repair.
