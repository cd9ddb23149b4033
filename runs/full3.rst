Run full3: make signoff on a clean clone of 88fbdf7
===================================================

``full3`` is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``88fbdf7`` with an empty
``build/``, in one invocation: 163 minutes on 8 threads, from synthesis to the end of the sign-off run. The clone lay
beside the working tree, so sign-off's lock check compared the locked limits and passed. It is the first run whose
grid comes from the committed ``flow/pdn.tcl`` (M7, M8 and M9 pairs 10.8 um apart) from the floorplan on, and the first
with the port hold margin of ``flow/port_hold.tcl``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - 56.24%; die 179.010 x 119.340 um, core 174.690 x 115.020 um
   * - Global placement
     - WNS -87.5 ps after SLVT recovery, as ``full2``; SLVT 20.3% of 63,878 cells
   * - Scan stitch
     - chains 0 to 6: 639 flops, 7: 638, 8: 233 (``clk_cfg``); a port buffer on each chain end
   * - Clock tree (11 min)
     - 3,030 hold buffers, then 137 port hold buffers in two rounds (139 port paths under 25 ps);
       WNS +8.97 ps, hold +14.79 ps on placement parasitics
   * - Global route (38 min)
     - no overflow; 445 buffers and 88 hold buffers in repair; 348,385 um
   * - Detailed route (49 min)
     - 0 violations; peak 20.5 GB
   * - Final
     - 70,067 cells, 59.25%, SLVT 21.5%; floorplan and scan checks pass

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed, two failed, none open.

- slack: every path meets at every corner in both modes: setup +13.47 ps at SS (TT +190.9, FF +253.9), hold +5.75 ps
  at FF (TT +11.1, SS +23.2). Its one failed item was the pending row that ``full2`` left::

      fail pending/*: nothing fails under the pending row snowcap_mrf:slack: remove the row

- clocks: one clock pin over the slew limit at TT::

      fail slew/func/TT: 60.527 ps (at most 60), u_slice_buffer.ram_enable[1]$_SDFF_PP0_/CLK; 1 of 5344 pins over

  The pin is the far end of ``clknet_leaf_12_clk_core_regs``, which also clocks the SRAM
  ``u_slice_buffer.g_ram[1]`` 20.5 um from the leaf buffer (38 fF, 16.8 ps of wire at SS). At SS it reads 72.3 ps.
- IR drop 1.40% (estimate: typical SRAM views), power 60.1 mW, DRC 0, router 0, 253,020 um of wire (379 um on M7),
  clock skew 61.8 ps, port skew 20.2 ps.
- Shift test (scan flush) passes; stage balance passes, every lane stage 34.5 to 85.1 ps from zero slack.
- Coverage 100% of lines and 98.3% of branches; mutants 93.3% overall and 95.0% in control.
- ``runs/signoff.csv`` holds this run's figures, written by its ``--record``.

ECO
---

``make -o final signoff-eco ECO_ROUTE=touched NUM_CORES=8 SIGNOFF_FLAGS=--record``, with ``ECO_SPEF_SLOW`` and
``ECO_SPEF_FAST`` on sign-off's ``SS.spef`` and ``FF.spef`` of this run, in the same checkout fast-forwarded to
``663b30b``. On those parasitics the ECO read setup +13.47 ps, hold +5.75 ps and TNS 0, as sign-off did. It upsized
``clkbuf_leaf_12_clk_core_regs`` (3 pins over 66 ps at SS) and ``clkbuf_leaf_38_clk_core_regs`` (1 pin) from
``BUFx12_ASAP7_75t_L`` to ``BUFx16f_ASAP7_75t_L``, added port hold buffers for 19 paths under 25 ps, and changed 24
cells and 48 nets. Detailed routing then stopped after 3 minutes::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/u_exp2.c0_s7\[6\]$_DFF_P_/SE does not have access point

``3ebbd9c`` drops the wire of the net that the router names and routes again. With it (checkout at ``3ebbd9c``), the
second attempt dropped ``net10194``, a scan enable branch, and routed past the point of the first stop. It ended with the
session, still in the router's first pass, and never reached sign-off.

The ECO was tried once more at ``d4c053c`` on 4 threads (``make -o final eco ECO_ROUTE=touched`` on sign-off's
extraction), with the port paths held to the ECO's 8 ps margin instead of 25 ps: 2 clock drivers upsized, 5 hold
buffers, 7 cells and 14 nets changed. The router stopped on the same pin, dropped ``net10194`` and routed again, and was
stopped by hand after 110 minutes, still in its first pass with about 300 violations. The upsized ``clkbuf_leaf_38``
is wider than the cell it replaced, and legalizing it beside the flop is the likely cause of the lost access point.
The clock pin slew is therefore fixed in the tree instead (run ``full4``), where the router sees every cell from the
start.

.. image:: full3_final.png
