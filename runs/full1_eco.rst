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

Second round: full1_eco2
------------------------

``full1_eco2`` is ``make -o final eco`` at commit ``2d2692e`` with the slew split that ``bb160bc`` commits (not yet
its port fix), on the same routed database of ``full1``, on 6 threads, then ``make -o eco signoff-eco`` (sign-off run on 6 threads). Three changes
answer the first round:

- Every unchanged cell is locked while the new and resized cells are legalized, so that only those move
  (``ECO: 70406 cells locked, 19 cells new, resized or moved``).
- The wires of every signal net are dropped and routed again along the global routes. The router then swept the
  block as in the full route of ``full1`` (10,931, 956, 515, 13 and 0 violations in five iterations, 51 minutes) and
  lost no pin access.
- Slew is judged with the extracted parasitics at both corners against 80% of the 320 ps limit (``SLEW_MARGIN``),
  and each 15 um cluster of loads of a net over it gets a buffer of its own. ``repair_design`` works on its own wire
  estimates and had seen none of those pins. Two nets were split, the 40-load ``g_lane[0].u_lane/net9768`` with six
  buffers and the 48-load ``net8891`` with four.

Hold was repaired to 8 ps (3 buffers, against 264 at 15 ps in the first round). The whole ECO took 83 minutes.

Sign-off of ``full1_eco2`` (``build/signoff/full`` at ``5cf4b5b``):

- electrical and lvs pass: no pin over the slew limit at any corner, every scan output on a buffer, and every
  n-well reaches a tap. Both pending rows were then empty, which fails them as stale.
- setup +21.58 ps at SS, hold +8.28 ps at FF, DRC 0, router 0, 255,219 um of wire, 70,425 cells, utilization 59.88%.
- structure, equiv, rtl and gatesim fail on one fault of the ECO: it moved the ports scan_out[3] and [4] to new
  nets, and left the flop and the functional loads on the old nets, which carry the ports' names. The netlist writer
  merges a net with the port of the same name, so the written netlist has a loop through each of those buffers and
  two drivers on each port net::

      fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (scan_out_buffer_3), (scan_out_buffer_4)
      fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[3], scan_out[4]
      fail registers: 77 of 5344 registers' next states differ from the synthesised netlist

  The gate-level bench then fails every test, so power and IR drop had no activity and were not measured.

``flow/eco.tcl`` now keeps each port on its net and moves the flop and the other loads to a new net; a session on
the same database shows the buffer alone on each port net. That version has not yet run through sign-off.
