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

Detailed routing is slower than planned. Its first iteration swept every tile (25 minutes, 686 violations), and
after the third 282 were left, where the full route of ``full1`` had 20. The run had not finished when this record
was written, so ``full1_eco`` has no sign-off figures, and the toml's ``[files]`` still name ``full1``. The next ECO
should keep the untouched wires and route only the changed nets, and add a slew margin to the repair.
