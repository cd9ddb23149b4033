Run compact_c2: the compact derivative to sign-off
==================================================

Run ``compact_c2`` carried trial ``compact_c2`` (``compact_trials.rst``) from its global-routing database through
detailed routing, the timing ECO and sign-off of ``signoff/snowcap_mrf_compact.toml`` with ``--record``, then the views
and reports. It ran in the project's checkout on 7 threads, as ``make signoff-layout FLOW_VARIANT=compact_c2
NUM_CORES=7 FLOORPLAN_SPINE=26.0 SIGNOFF_FLAGS=--record`` at commit ``acdf87d``, whose ``flow/compact.mk`` holds the
same spine. It is a development run, not the release run: the release run builds the variant ``compact`` from an
empty ``build/`` beside release 2.0.

The target stopped after the ECO's layout was written, in ``make eco``'s report of the free-row density:

::

    utilization: FAIL, cannot read /work/main/build/flow/results/asap7/snowcap_mrf/compact_c2_eco/2_floorplan.odb

An ECO variant has no floorplan database of its own, and ``scripts/utilization`` looks for one beside the database
that it reads. ``make eco`` now names the variant's floorplan (commit ``a0c3e29``), as the floorplan check already did.
The ECO's layout was complete, so the steps of the target that follow were run by hand with the same commands: the
utilization, SLVT and floorplan checks and the picture of ``compact_c2_eco``, ``make scan-flush``, sign-off with
``--record``, and ``make views reports views-record``. Release 2.0's ``make signoff`` would have stopped at the same
line, and no run of it was made between the change and the fix.

Stages, on 7 threads beside other trials until 13:40: floorplan 2 minutes, global placement 7.5, placement repair and
detailed placement 6, the tree with its repair 26.5, global routing with its repair 31, detailed routing 52 (12,093,
1,164, 723, 25, then 0 violations, 19.2 GB), fill and the final report 6, sign-off's extraction 4, the timing ECO with
its GDS 61, the scan flush and sign-off 29, the views and reports about 30. Run end to end, the derivative takes about
4 hours 15 minutes, against release 2.0's 3 hours 46 minutes in ``r2s``.

The timing ECO found no setup, hold, slew or clock-slew violation on sign-off's extraction, and 33 gated branches of
``clk_core`` more than 5 ps from the ungated mean at SS (57 in ``r2s``). In four rounds it resized 109 clock cells, to
gated offsets of -5.4 to +6.7 ps about an ungated mean of 239.8 ps, and split three data nets over its slew target
(80% of the 320 ps limit) with 19 buffers. It added no hold buffer. 180 cells were new, resized or moved and
314 nets changed, and it dropped the wires of 1,904 more nets whose M1 or M2 guides overlap those cells. Its one
detailed route went 5,381, 234, 75, 6, 6, then 0 violations, and the ECO read 0 markers in the router's report
(``ECO: route round 0 leaves 0 router markers``). Antenna check: 0 net and 0 pin violations.

The scan flush passed (``SCAN FLUSH PASS``), and sign-off read (excerpt):

::

    PASS  slack        36 of 36 items passed, 252 s
    PASS  clocks       16 of 16 items passed, 608 s
    PASS  power        4 of 4 items passed, 890 s
    PASS  routing      6 of 6 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1381 s
    PASS  gatesim      24 of 24 items passed, 1501 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS snowcap_mrf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check compared the checkout's locked files with the locked copy and passed. The ``record`` check wrote
the run's figures, the derivative's first rows in ``runs/signoff.csv``, and compared nothing; the release run holds its
figures to them.

Results against release 2.0
---------------------------

The clock figures are the project's clock report on sign-off's extraction with the 5% derate (``make reports``), with
sign-off's own figures in brackets. Times are in ps. Release 2.0's figures are those of ``r2s``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``compact_c2``
     - Release 2.0, ``r2s``
     - Target
   * - Die, aspect
     - 166.104 x 110.700 um, 18,387.7 um2, 1.5005
     - 179.010 x 119.340 um, 21,363.1 um2, 1.500
     - 18,500 um2 at most, 1.49 to 1.51
   * - Starting utilization, free-row density at floorplan / routed
     - 64.99%, 64.6% / 67.6%
     - 55.67%, 52.5% / 55.0%
     - 65% within one point
   * - Setup at SS / TT / FF (func)
     - +15.48 / +204.6 / +260.6
     - +13.36 / +235.4 / +280.7
     - met
   * - Hold at SS / TT / FF (func)
     - +29.1 / +16.6 / +8.65
     - +26.8 / +17.8 / +8.26
     - met
   * - ``clk_core`` mean late arrival, SS
     - 239.3 (220.1)
     - 239.0 (219.6)
     - 260 at most
   * - ``clk_core`` skew, SS / TT / FF
     - 27.2 / 20.9 / 19.4 (25.9)
     - 24.4 / 19.3 / 17.4 (23.0)
     - 40 / 30 / 25
   * - Worst branch against the ungated mean, SS / TT / FF
     - -5.9 to +7.4 / -3.9 to +5.6 / -5.6 to +4.9
     - +7.6 / -5.0 / -7.0
     - within 10
   * - SRAM clocks against the register mean, SS
     - -2.7 to +11.4
     - +1.2 to +7.6
     - design value 0 to 15
   * - ``clk_cfg`` mean late arrival, SS / TT / FF
     - 181.4 / 130.3 / 102.3
     - 178.0 / 127.3 / 99.3
     - the derivative's own
   * - Worst clock pin slew at TT (sign-off)
     - 35.4
     - 35.1
     - 60 at most
   * - Port skew (sign-off)
     - 12.0
     - 10.5
     - 30 at most
   * - Hold buffers added by the flow (SRAM, scan, ports, functional)
     - 2,063 (598, 499, 725, 241)
     - 1,937 (563, 460, 625, 289)
     - 2,202 at most
   * - Power at the workload (clock group)
     - 58.165 mW (2.875 mW)
     - 58.17 mW (2.87 mW)
     - 58.17 mW at most
   * - SLVT share
     - 22.4% of 67,138 cells
     - 22.8% of 67,041
     - 25% at most
   * - Static IR drop
     - 1.555% (estimate)
     - 1.406% (estimate)
     - 3% at most
   * - Wire, router violations (sign-off / ECO router), DRC markers
     - 254,726 um, 0 / 0, 0
     - 255,834 um, 0 / 0, 0
     - clean
   * - Latency, issue interval, stage balance
     - 59 cycles on each of 1,024 indices, 26.00, 20 of 20 stages at 15.5 to 73.7 ps
     - 59, 26.00, 20 of 20 at 13.4 to 74.7 ps
     - 69 at most, 26, within 177.8 ps
   * - Mutants overall / control, coverage
     - 93.3% / 95.0%, 100% of lines, 98.3% of branches
     - 90.0% / 95.0%
     - 85% / 70%

Every target of the derivative is met on this run. The SRAM clock of slice SRAM 3 arrives 2.7 ps before the register
mean at SS, outside the specification's design value of 0 to 15 ps late, which helps hold into that SRAM and costs
setup only on its inputs. The power is 0.005 mW under its bar, and it rests on typical SRAM views, so it is an
estimate like the IR drop. The views of ``compact_c2_eco`` were built and read back in the same run: the LEF, the
netlist in both modes at SS and FF and the Liberty models at SS and FF passed, every port of each model read 2.9 to
4.2 ps more pessimistic than flat timing, and ``make abstract-check`` found the pin names, directions, layers, sides
and order of release 1.2's listing (295 signal and 2 supply pins). The derivative's listing
(``tests/cases/abstract_compact_2_1.txt``) was written from this run's LEF. The same comparison failed on a copy of
the LEF with ``res_valid`` moved to M5 (``pin res_valid is OUTPUT SIGNAL M5 east, expected OUTPUT SIGNAL M4 east``),
and the position comparison with release 1.2's listing failed on the derivative's own LEF, as it must.

Not run: the release run, ``make signoff`` of both configurations on a clean clone. This run's layout came from the
trial variant and a hand-run end of the target, so the release run must show that the variant ``compact`` gives the
same layout from an empty ``build/``. The release run ``r21`` (``r21.rst``) did: its ``compact_eco`` has this run's DEF,
netlist, views and reports.

.. figure:: compact_c2_final.png

   The routed layout of ``compact_c2`` after the ECO (``compact_c2_eco``), drawn by ``scripts/layout_picture``.
