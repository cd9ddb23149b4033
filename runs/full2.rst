Run full2: make signoff on a clean checkout
============================================

``full2`` is ``make signoff NUM_CORES=8`` on a fresh clone of commit ``788c3d5`` with its own empty ``build/`` (flow
variant ``base``). It carries three flow changes over ``full1``:

- ``flow/post_floorplan.tcl`` reads ``constraints/flow.sdc`` at the end of the floorplan, so ``scan_en`` is free from
  placement on. Placement's ``repair_design`` buffered it (1,416 buffers in 363 nets in 36 s), and global routing no
  longer spent 15 minutes on it.
- ``flow/scan_stitch.tcl`` adds a port buffer where a chain would end on a flop; every one of the nine chains got
  one, because global placement removes the port buffers of the tie cells before the stitch.
- ``SLEW_MARGIN = 20``, centred M7 and M9 straps (offset 10.8 um), and ``flow/pre_fill.tcl``, which drops the placement
  blockages before fill.

The checkout was fast-forwarded twice while the run went on: to ``5cf4b5b`` before the final stage, whose floorplan
check then judged the pin-mouth blockages on the floorplan database (they are gone from the filled one), and to
``4757d2f`` before the sign-off run (pending list cleared, ECO script and records). The first ``make signoff`` then
stopped after the GDS, because ``scripts/layout_picture`` did not create ``build/pictures``. With that fixed
(``ca9be27``), ``make signoff`` ran again in the same checkout: every flow stage was up to date and none was redone,
and it ran the final checks, the shift test, the stage balance and the whole sign-off run. None of the later commits
changes a file that synthesis, placement, the tree or routing reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Other
     - Time
   * - Global placement
     - -87.5
     - -1.49
     - -10.9
     - utilization 56.30%, SLVT 20.3%
     - 14 min
   * - Clock tree, after repair in ``post_cts.tcl``
     - +8.97
     - 0
     - +14.79
     - 3,030 hold buffers, 160 setup buffers
     - 13 min
   * - Global route, after the flow's repair
     - +5.5
     - 0
     - +14.8
     - no overflow, 347,062 um, 459 setup and 89 hold buffers
     - 41 min
   * - Detailed route and fill, on the flow's extracted SPEF at SS and FF
     - +22.16
     - 0
     - +0.37
     - 0 violations after 7 iterations, 252,625 um
     - 58 min
   * - Sign-off (SS, TT and FF, both modes)
     - +22.16
     - 0
     - -0.72 (FF)
     - DRC 0, router 0, IR drop 3.39%, 60.1 mW
     - 25 min

The two invocations took about 3 hours 15 minutes from synthesis to the end of the sign-off run. The final database has 69,946 cells (63,921 at
synthesis), 59.22% utilization and 21.2% SLVT. A two-corner slew check on the flow's extracted parasitics found no
pin over 320 ps.

``make signoff`` ended ``SIGNOFF FAIL`` with 26 checks passed and two failed. electrical and lvs, the two misses of
``full1``, pass::

    fail hold/func/FF: -0.00072 ns (at least 0), scan_in[0] to u_slice_loader/write_data[2]$_DFF_P_/SI; 1 of 11006 endpoints miss, by 0.00072 ns in all
    fail drop/VDD: 3.3913 % (at most 3), 23.7 mV at u_weight_table/u_sram/u_ram (152.27, 59.712)
    fail drop/VSS: 3.1716 % (at most 3), 22.2 mV at u_weight_table/u_sram/u_ram (152.27, 59.328)

The lock check was N/A in that clone, which stands outside the project's folder tree. The record check passed
against ``full1``'s figures.

The hold miss is one scan input path, 0.72 ps short at FF; the flow's own report after fill read +0.37 ps there. The
IR miss moved from ``full1``'s rails east of the weight SRAM (2.95%) to the weight SRAM's own pins, which the moved M7
and M9 pairs, 21.6 um apart, left midway between two straps. ``flow/pdn.tcl`` now puts the M7, M8 and M9 pairs
10.8 um apart, and the ECO of run ``full2_eco`` builds that grid on this routed database.

The shift test passes on ``6_final.v`` (all 9 chains flushed and read back), and the stage balance passes with every
lane stage between 32.2 and 88.0 ps of slack. Mutants: 27 of 30 over all modules and 19 of 20 in control logic, the
four survivors of ``doc/verification.rst``. Coverage: 100% of lines, 98.3% of branches.

.. image:: full2_final.png
