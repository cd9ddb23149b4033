Run full4: the designed clock tree, routed and signed off
=========================================================

``full4`` is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``2555da6`` with an empty
``build/``, beside the working tree. It is the first run with each SRAM clock pin on a buffer of its own and with the
clock slew repaired after the tree, and the first with the outline held at the frozen figures. The flow reached the GDS
in about three hours, sign-off's extraction passed, and the ECO then stopped in routing (below). Sign-off of the routed layout
``base`` ran in a second checkout (``signoff run signoff/snowcap_mrf.toml -D layout=base -j 8 --record``, at
``85aac3f``, which changes only the ECO and empties ``signoff/pending``), on the same build. The views and reports were
built there with ``make -o final views reports LAYOUT=base``. This is therefore not one ``make signoff`` invocation.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - ``Outline: core 174.690 x 115.020 um, die 0 0 179.010 119.340``; 55.86% of the core at synthesis, 56.24% with
       taps
   * - Global placement (13 min)
     - WNS -87.5 ps after SLVT recovery; SLVT 20.3% of 63,878 cells, as ``full3``
   * - Scan stitch
     - chains 0 to 6: 639 flops, 7: 638, 8: 233 (``clk_cfg``)
   * - Clock tree (16 min)
     - five SRAM clock buffers; ``clkbuf_leaf_38_clk_core_regs`` to ``BUFx16f`` for one pin over 50 ps; 3,001 hold
       buffers, then port hold buffers for 142 paths under 25 ps; WNS +8.97 ps, hold +14.78 ps on placement parasitics
   * - Global route (46 min)
     - no overflow; 447 buffers and 87 hold buffers in repair; WNS +3.93 ps, TNS 0
   * - Detailed route (64 min)
     - 0 violations after 6,940 in the first pass; peak 21.3 GB
   * - Final
     - 70,034 cells, 59.24%, SLVT 21.6%; floorplan and scan checks pass

The first attempt at ``d4c053c`` stopped in the tree step with ``EST-0104`` (inconsistent parasitics state):
``repair_timing`` ran straight after the clock driver was upsized. ``2555da6`` estimates the parasitics again first,
and ``full4`` was started again from an empty ``build/``.

The clock pin slew on placement parasitics, on the same placement (``full3`` and ``full4`` place identically):

.. list-table::
   :header-rows: 1

   * - Pin
     - SRAM pins on the nearest leaf (``full3``)
     - SRAM pins on their own buffers (``full4``)
   * - Worst register clock pin
     - 86.3 ps
     - 46.2 ps
   * - SRAM clock pins
     - 37.3 to 58.2 ps
     - 27.3 to 27.8 ps

ECO
---

On sign-off's extraction of ``base`` the ECO read setup +17.99 ps and hold +6.40 ps. It upsized no clock driver and
split no net, and added 5 hold buffers to reach its 8 ps margin (10 nets touched). The router then stayed at 294, 290
and 290 violations in its first three passes, about 15 minutes each, and the run was stopped in the fourth. The
first pass's violations were metal spacing on M1 (123) and M2 (167), spread over the block as the pass swept it (116
at 30%, 162 at 60%, 236 at 80%), not only near the five buffers: the router's first pass takes up every guide again.
The stock route of the same block (``5_2_route.log``) counted 11,165, 1,133 and 540 in its first three passes and 31
in the fourth, the first pass of its wider search; the ECO was stopped at the start of that pass. The same ECO was
run again later on ``full4``'s layout and extraction, with the no-violation rule switched off in a scratch copy of
``flow/eco.tcl`` and the router on 6 threads: it added the same 5 buffers, and its router counted 294, 290 and 290 and
then 0 in the fourth pass, 53.5 minutes in all, with no antenna violation. The route converges; it was stopped too
early. Because the layout needed no repair,
``85aac3f`` makes the ECO pass the routed database on unchanged when sign-off's extraction shows no violation. On
``full4``'s layout it now prints ``ECO: violations setup 0 hold 0 slew 0 clock_slew 0 scan_out 0`` and copies the
database through in 2 minutes. That path has not yet run inside a whole ``make signoff``.

Sign-off
--------

The first sign-off of ``base`` (at ``1af28d2``, without ``--record``) failed only on records: the pending row of
``full3``'s clock slew, under which nothing failed any more, and ``die_aspect``, a figure of the new locked goals that
``runs/signoff.csv`` did not yet hold. Every design check passed. The second run, at ``85aac3f`` with ``--record``, wrote
``runs/signoff.csv`` and ended::

    SIGNOFF PASS snowcap_mrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift test (``make scan-flush LAYOUT=base``) flushed all nine chains and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full3``
     - ``full4``
   * - Setup at SS (TT, FF)
     - +13.47 ps (+190.9, +253.9)
     - +17.99 ps (+194.9, +257.1)
   * - Hold at FF (TT, SS)
     - +5.75 ps (+11.1, +23.2)
     - +6.40 ps (+11.7, +23.6)
   * - Worst clock pin slew (sign-off, TT)
     - 60.53 ps, over the 60 ps limit
     - 31.99 ps
   * - Clock skew, port skew
     - 61.8 ps, 20.2 ps
     - 59.1 ps, 21.0 ps
   * - IR drop (estimate), power
     - 1.40%, 60.1 mW
     - 1.675%, 60.15 mW
   * - Wire, DRC, router
     - 253,020 um, 0, 0
     - 252,876 um, 0, 0
   * - Die, aspect
     - 21,363 um2, 1.500
     - 21,363 um2, 1.500
   * - Coverage, mutants
     - 100% / 98.3%, 93.3% / 95.0%
     - 100% / 98.3%, 90.0% / 95.0%

Clocks
------

From ``make clock-report`` on sign-off's extraction, late arrivals with the 5% derate, in ps:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Min / mean / max
     - Skew
     - Early min / mean / max
   * - ``clk_core``, SS
     - 5,111
     - 297.2 / 320.8 / 358.9
     - 61.7
     - 254.3 / 275.8 / 311.1
   * - ``clk_core``, FF
     - 5,111
     - 165.9 / 181.0 / 202.2
     - 36.4
     - 143.4 / 156.8 / 176.6
   * - ``clk_cfg``, SS
     - 233
     - 165.5 / 179.3 / 187.7
     - 22.2
     - 143.8 / 152.4 / 158.6
   * - ``clk_cfg``, FF
     - 233
     - 94.0 / 100.4 / 106.0
     - 12.0
     - 82.3 / 86.3 / 90.4

The SRAM clocks arrive at 337.5 to 345.5 ps at SS (slew 27.4 to 27.9 ps) and 191.5 to 197.4 ps at FF. That is 5.4 to
13.4 ps after the mean of the 366 ungated ``clk_core`` registers (332.1 ps) at SS and 1.3 to 7.2 ps after it (190.2 ps)
at FF, within the design values. Against the mean of all registers they are 16.8 to 24.8 ps late at SS, where ``full3``
read 23.5 to 40.7 ps. The worst register clock pin slew is 36.5 ps at SS and 31.0 ps at FF. The gated branches arrive
earlier than the ungated tree: the gate outputs stand at 192 to 302 ps at SS, and their registers' means at 297 to
358 ps, which sets the skew.

Worst paths
-----------

``make worst-paths`` on sign-off's extraction. Both worst slacks equal sign-off's.

.. list-table::
   :header-rows: 1

   * - Check
     - Start unit
     - End unit
     - Paths of the 10 worst
     - Worst (ps)
   * - Setup, SS
     - lane parameters (``param_power``)
     - ``u_exp2`` (stage 6)
     - 9
     - +17.99
   * - Setup, SS
     - ``u_weight``
     - ``u_weight`` (stage 16)
     - 1
     - +23.81
   * - Hold, FF
     - ``u_curvature``
     - ``u_weight_table`` (scan inputs)
     - 7
     - +6.40
   * - Hold, FF
     - ``u_exp2``
     - ``u_neighbour_select`` (scan input)
     - 1
     - +7.12
   * - Hold, FF
     - ``u_recip``
     - ``u_accumulator`` (scan input)
     - 1
     - +8.49
   * - Hold, FF
     - ``u_curvature``
     - ``u_weight`` (scan input)
     - 1
     - +9.06

Every one of the ten worst hold paths is a scan path, from a flop to the scan input of the next flop in its chain.
The stage balance on the extracted parasitics with propagated clocks puts every lane stage 18.0 to 67.8 ps from zero
slack (stage 6 worst), within the 177.8 ps window. ``full3``'s 34.5 to 85.1 ps were timed with ideal clocks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Violation class
     - ``full3``
     - ``full4``
   * - Clock pin slew at TT over 60 ps
     - 1 pin (60.53 ps)
     - 0 (worst 31.99 ps)
   * - Setup at any corner
     - 0
     - 0
   * - Hold at any corner
     - 0
     - 0
   * - Electrical (slew, capacitance, fanout)
     - 0
     - 0
   * - DRC, router, LVS
     - 0
     - 0

Not run or unchecked
--------------------

- ``make signoff`` did not complete in one invocation: the ECO's router was stopped at the start of its fourth pass,
  which in a later run of the same ECO cleared every violation. Run ``full5`` then completed it in one invocation.
- ``signoff run --release`` was not run.
- TT clock arrivals were not reported by ``scripts/clock_report.tcl``, only sign-off's TT slew and slack.

.. image:: full4_final.png
