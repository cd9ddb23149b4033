Run full1: first pass to GDS and a whole sign-off run
=====================================================

``full1`` is the flow at commit ``682ecae`` (flow variant ``base``), on 7 threads up to detailed routing and 8 for the
final report: the frozen RTL with 20 lane stages, the project's clock tree hooks, global and detailed routing on M2 to
M7, fill and the GDS. ``signoff run signoff/snowcap_mrf.toml`` then ran every check in both modes on its routed
database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Other
     - Time
   * - Global placement
     - -39.6
     - -0.96
     - -11.4
     - 6 overflowed tiles, utilization 56.23%
     - 12 min
   * - Clock tree, after repair in ``post_cts.tcl``
     - +8.9
     - 0
     - +14.5
     - 4,404 hold buffers, 130 setup buffers, utilization 57%
     - 18 min
   * - Global route, after the flow's repair
     - -3.2
     - -0.003
     - +14.6
     - no overflow, 351,423 um, 73,010 instances, utilization 59.9%
     - 65 min
   * - Detailed route
     - +12.4
     - 0
     - +2.4
     - 0 violations after 4 iterations, 255,202 um
     - 57 min
   * - Sign-off (SS, TT and FF, both modes)
     - +12.35
     - 0
     - +3.6 (FF)
     - DRC 0, router 0, IR drop 2.95%, 60.2 mW
     -

The tree builder takes the 33 clock gates as macro sinks and builds each gated branch below them, so
``report_clock_skew`` reads 241 ps between a gate's clock pin and a flop. At the registers themselves the SS
latency runs from 340 to 390 ps (mean 362 ps), and every one of the 290 registers on port paths lies within 30 ps of
the mean. Sign-off reads 51 ps of skew, 25 ps of port skew and a clock slew of 50 ps at TT.

Global routing spent 15 of its 65 minutes in ``repair_design`` on ``scan_en``, which placement had not buffered
because ``func.sdc`` holds it at 0::

    [WARNING GRT-0281] Net scan_en has a large fanout of 5381 terminals.
    [INFO RSZ-0038] Inserted 526 buffers in 2 nets.
    Took 930 seconds: repair_design -verbose

The lane's stage balance, run on ``6_final.odb`` with the flow's extracted parasitics, passes with every stage
between 33.8 and 93.6 ps of slack. The shift test passes on ``6_final.v``, and the gate-level runs, ``equiv`` and
``rtl`` pass.

Sign-off left three misses, which the ECO of run ``full1_eco`` is for::

    fail slew/func/FF: 16 pins over; worst g_lane[0].u_lane/place9768/A 0.3625 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[5], scan_out[6], scan_out[7], scan_out[8]
    fail wells: 77 n-wells reach no tap (fill every row): 29.889,83.97 um, 29.889,28.89 um ...

The wells are cut where the placement blockages in front of the slice SRAM pins kept fill out of the rows
(x = 21.04 to 25.36 um), which leaves the row pieces between the SRAM columns with no tap. ``flow/pre_fill.tcl`` now
drops those blockages before fill, and the ECO does the same. The scan outputs of chains 5 to 8 end on a flop's QN,
because the stitch connects the port in place of its tie cell where placement added no buffer.

The flow's own IR estimate in the final report (36% on VDD at 329 mW) rests on its default activity and the
platform's layer values, and is not used. Sign-off's figure, 2.95% of the supply fed over the eight M9 pin shapes of
each net, is from the simulated workload, and is an estimate, because the SRAM views are typical only.
