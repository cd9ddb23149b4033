Run r22: release 2.2
====================

Run ``r22`` builds release 2.0 and the compact derivative again with the configuration port's fix (a request held
high through a reset of ``clk_cfg`` is no longer taken again), the loader's tag age assertion held off in scan shift,
and the shift constraints timing the switching of ``scan_en``. It is ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``f5eec35`` with an empty ``build/``: from one synthesis it built
release 2.0 (``base``, 8 threads) and the compact derivative (``compact``, 7 threads) side by side, each through its
layout, sign-off's extraction and the timing ECO. Release 2.0 went on through the scan flush, sign-off with
``--release``, and its views and reports. The derivative's ECO failed, and the derivative was finished from the same
routed layout by ``make signoff-layout`` at later commits (below).

While the layouts were routed, the clone was moved forward to ``38ef7aa`` and then ``3c8827b``. Those commits change
the tests, the documents, ``runs/signoff.csv`` and the sign-off configuration, and no input of a layout stage, so
every stage database and view of release 2.0 is that of ``f5eec35``. For the derivative's later ECOs it was moved on to
``6f3297b`` and ``93a8204``, which change the ECO script and the derivative's ECO route mode; the derivative's
databases up to its routed layout are those of ``f5eec35`` too.

Stages
------

Both layouts started at 10:58:59, after synthesis (10:57:02 to 10:58:59). Times are the ends of each stage, read from
the databases and logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 (``base``, 8 threads)
     - Compact derivative (``compact``, 7 threads)
   * - Floorplan, placement and its checks
     - 11:10:46 (12 minutes)
     - 11:10:46 (12 minutes)
   * - The tree with its repair
     - 11:23:30 (13)
     - 11:24:15 (13)
   * - Global routing with its repair
     - 11:43:51 (20)
     - 11:42:12 (18)
   * - Detailed routing
     - 12:16:14 (32): 10,729, 1,215, 626, 28, then 0 violations
     - 12:20:27 (38): 12,039, 1,205, 598, 22, 1, 1, then 0 violations
   * - Fill, final report, sign-off's extraction
     - 12:25 (9)
     - 12:28 (8)
   * - Timing ECO with its GDS
     - 12:57:47 (33)
     - failed at 14:19 (111): 264 router markers after three routes; see below for the ECO that passed
   * - Scan flush and sign-off
     - 13:25 (27)
     - 16:16 (16), after the third ECO (37, to 16:00:34)
   * - Views and reports
     - 13:40 (15)
     - 16:30:44 (14)

Global routing ended with no overflow in either configuration (release 2.0 at 15.58% usage, the derivative at 18.46%),
with setup at -21.6 ps (release 2.0) and -10.5 ps (derivative) on the router's estimates; the flow's repair at that
stage stops at its 10 ps margin. Memory, sampled every 30 s, peaked at 45.2 GB of the machine's 47 GB at 12:45, when
both ECOs and two sign-off runs of the constraint checks ran at once (below).

Release 2.0's ECO read +4.39 ps of setup and +8.18 ps of hold on sign-off's extraction, and 34 clock branches more than
5 ps from the ungated mean. It resized 90 clock cells, which put every gated branch within -4.7 to +4.9 ps of the
ungated mean of 237.4 ps at SS, and routed the 137 changed nets and 1,104 more whose M1 or M2 guides overlap the 91
changed cells (2,917, 154, 57, 4, 4, then 0 violations), ending at ``ECO: route round 0 leaves 0 router markers``. The
scan flush passed (``SCAN FLUSH PASS``) on 5,345 flops in 9 chains.

Sign-off
--------

The recorded figures of the constraint checks moved with the shift mode, which now times ``scan_en``: 28,038 timed
endpoints in place of 22,518, 11,304 endpoints under the shift mode's crossing bounds in place of 416, and 9 exceptions
in place of 10. ``signoff run ... -D layout=base --only sdc,constrained,exceptions --record`` (and the same for
``compact``) on the routed layouts renewed those four figures in ``runs/signoff.csv`` (commit ``38ef7aa``) before the
ECOs ended.

The first sign-off of ``base_eco`` gave ``SIGNOFF FAIL snowcap_mrf (not signed off): 27 passed; failed: crossings``.
With ``scan_en`` free in the shift constraints, the crossing search of the shift mode follows the functional paths, and
found ``rst_core_n``, which the shift constraints time against ``clk_core``, entering the CFG_STATUS synchronizer in
``clk_cfg`` with no ``[[crossing]]`` entry for that mode. Commit ``3c8827b`` adds the entry. Sign-off was then run
again with ``--release`` on the same layout (13:41:35 to 13:59:32):

::

    SIGNOFF PASS snowcap_mrf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The report carries ``"release": true`` and lists nothing as not run. The clone has no locked copy beside it, so its
``lock`` check had nothing to compare; ``signoff lock`` in the project's checkout passed with the same locked files.
The views had been built from the first sign-off's extraction, and the second extraction is equal to it but for the
date line of each SPEF. The ``record`` check held the figures within 2% of ``runs/signoff.csv`` (21 of 21 items), and
the goals passed 14 of 14.

The shift mode's setup report now starts with paths from ``scan_en``. The worst, against the 10 ns bound between the
clocks, reaches a clk_core scan flop's ``SE`` pin through the port buffer and five levels of placement buffers:

::

    Startpoint: scan_en (input port clocked by clk_cfg)
    Endpoint: g_lane[0].u_lane/u_products.potential_low_s19[14]$_DFF_P_
                              4.0000    4.1833 ^ input external delay
                    0.1667    0.0058    4.8579 ^ g_lane[0].u_lane/u_products.potential_low_s19[14]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                             10.0000   10.0000   max_delay
                                        5.0936   slack (MET)

The worst path from ``scan_en`` as a ``clk_core`` input reads +5.21 ns. The shift mode's worst hold, +8.14 ps at FF,
is that of the functional paths, which the shift mode now times as well.

Results of release 2.0
----------------------

Sign-off's figures and ``make reports`` of ``base_eco``, against run ``r2s`` (release 2.0 at ``aad048c``). Times in
ps; clock figures are the project's clock report on sign-off's extraction with the 5% derate, sign-off's own in
brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r22``
     - ``r2s``
     - Target
   * - Cells at synthesis, placed
     - 64,034, 67,330
     - 63,503, 67,041
     - about 50,000
   * - Starting utilization, free-row density at floorplan / placed / routed
     - 56.21%, 52.7% / 52.9% / 55.1%
     - 55.67%, 52.5% / 52.8% / 55.0%
     - 56% within one point
   * - Setup at SS / TT / FF (func)
     - +13.98 / +225.9 / +276.3
     - +13.36 / +235.4 / +280.7
     - met
   * - Hold at SS / TT / FF
     - +30.9 / +19.0 / +8.14
     - +26.8 / +17.8 / +8.26
     - met
   * - Setup in the shift mode at SS
     - +5,093.6 (``scan_en`` to an ``SE`` pin)
     - not timed
     - met
   * - ``clk_core`` mean late arrival, SS
     - 237.6 (218.2)
     - 239.0 (219.6)
     - 260 at most
   * - ``clk_core`` skew, SS / TT / FF
     - 28.7 / 20.0 / 15.8 (24.8)
     - 24.4 / 19.3 / 17.4 (23.0)
     - 40 / 30 / 25
   * - Worst branch against the ungated mean, SS / TT / FF
     - +5.1 / +5.0 / +5.7
     - +7.6 / -5.0 / -7.0
     - within 10
   * - SRAM clocks against the register mean, SS
     - -5.6 to +7.5
     - +1.2 to +7.6
     - design value 0 to 10
   * - ``clk_cfg`` mean late arrival, SS / TT / FF
     - 179.9 / 128.9 / 100.7
     - 178.0 / 127.3 / 99.3
     - within 10 of release 1.2's 179.3 / 128.5 / 100.4
   * - Clock pin slew at TT (SS)
     - 35.7 (48.6)
     - 35.1 (49.3)
     - 60 at most
   * - Hold buffers (SRAM, scan, ports, functional)
     - 1,894 (593, 485, 608, 208)
     - 1,937 (563, 460, 625, 289)
     - half of release 1.2's 4,405 at most
   * - Power at the workload (clock group)
     - 58.224 mW (2.926 mW)
     - 58.17 mW (2.87 mW)
     - below release 1.2's 60.15 mW
   * - SLVT share
     - 22.3% of 67,330 cells
     - 22.8% of 67,041
     - 25% at most
   * - Static IR drop
     - 1.909% (estimate)
     - 1.406% (estimate)
     - 3% at most
   * - Wire, router violations (sign-off / ECO router), DRC markers
     - 253,944 um, 0 / 0, 0
     - 255,834 um, 0 / 0, 0
     - clean
   * - Port skew
     - 12.6
     - 10.5
     - within the clocks check
   * - Latency, issue interval, stage balance
     - 59 cycles on each of 1,024 indices, 26.00, 20 of 20 stages at 14.0 to 63.8 ps
     - 59, 26.00, 20 of 20 at 13.4 to 74.7 ps
     - constant, at most 69; 26; within 177.8 ps
   * - Coverage, mutants
     - 100% / 98.3%; 27 of 30 (90.0%) and 19 of 20 (95.0%), survivors 15, 25, 30, 97
     - the same
     - 90%; 85% and 70%
   * - Views
     - 7 of 7 read back; Liberty 2.6 to 4.4 more pessimistic than flat; abstract equal to release 1.2's listing
     - 7 of 7; 3.0 to 4.1; equal
     - built and read back

The static IR drop rose from 1.406% to 1.909% with the same grid and the same SRAM power; it stays within the 3% bar,
and the cause was not examined.

The views' read-back of the shift constraints was changed to require ``scan_en`` free. It was run once on a copy of
``build/views/base_eco`` whose ``snowcap_mrf_shift_slow.sdc`` had ``set_case_analysis 1 [get_ports {scan_en}]``
appended, and failed: ``views_readback: FAIL, snowcap_mrf_shift_slow.sdc holds scan_en at 1, where the shift mode
leaves it free``.

Compact derivative
------------------

The derivative's first ECO read no setup, hold or slew violation on sign-off's extraction, and 52 clock branches more
than 5 ps from the ungated mean. It resized 120 clock cells and routed the 185 changed nets and the 1,637 more whose
M1 or M2 guides overlap the changed cells. The router stopped once with DRT-1231 on a pin of
``u_accumulator/tree_curvature[9]``, and the ECO dropped that net's wire and routed again. That route left 264
markers, and the ECO's two further routes, each after dropping the wires of the 102 nets at the markers, left the same
264, the router's passes taking no time on them. The ECO then stopped, as it must (``FLW-0923``), and ``make signoff``
ended with the derivative's exit status 2 after 3 hours 22 minutes. The markers, by type: 115 rechecks, 90 end-of-line
keep-outs, 27 spacing, 15 end-of-line spacing, 15 shorts and 2 cut spacing, on M2 to M4, most on the slice SRAMs'
read-data nets and the window logic between the SRAM columns (x 20 to 35 um, y 70 to 100 um) and on single nets that
the ECO touched. Release 2.0's ECO, with the same script, routed clean. The cause was not found.

The derivative's sign-off ECO was then set to route every signal again (``ECO_ROUTE=all``, commit ``6f3297b``), and
``make signoff-layout FLOW_VARIANT=compact NUM_CORES=7 SIGNOFF_FLAGS=--release`` ran again in the same build, from the
same routed layout. That ECO routed all 64,585 signal nets to 0 markers (12,005, 1,117, 608, 19, 1, 1, then 0
violations) and passed the scan flush, but sign-off gave ``SIGNOFF FAIL snowcap_mrf_compact (not signed off): 26
passed; failed: clocks, goals``:

::

    fail slew/func/TT: 63.06 ps (at most 60), g_lane[0].u_lane/u_weight.linear_s18[21]$_DFF_P_/CLK; 25 of 5345 pins over
    fail clock_skew_ns: 0.043496 (at most 0.04)

Every other check passed, with setup +2.04 ps and hold +5.76 ps. The ECO had balanced the clock branches to an
ungated mean of 172.8 ps, where the routed layout's is 239.9 ps, and had sized leaf buffers from BUFx8 to BUFx24 down
to BUFx3 and BUFx4. Rebuilding the grid, which only ``ECO_ROUTE=all`` does, drops every annotated parasitic: on the
routed layout a leaf net's wire capacitance fell from 6.579 fF to 0 after ``pdngen -ripup`` and ``pdngen``, and the
worst setup slack read +84.90 ps in place of +13.85, until the SPEF was read again. Commit ``93a8204`` reads sign-off's
extraction again after the grid is rebuilt.

With that commit, ``make signoff-layout FLOW_VARIANT=compact NUM_CORES=7 SIGNOFF_FLAGS=--release`` ran a third time
in the same build (15:23:52 on), from the same routed layout; every stage before the ECO was up to date. The ECO read
the ungated mean of 239.9 ps, resized 120 clock cells as the first ECO had, put every gated branch within -4.6 to
+6.0 ps of that mean at SS, and routed all 65,781 signal nets again (12,088, 1,193, 725, 30, then 0 violations),
ending at ``ECO: route round 0 leaves 0 router markers`` with its GDS at 16:00:34. The scan flush passed, and
sign-off (to 16:16) gave:

::

    SIGNOFF PASS snowcap_mrf_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The report carries ``"release": true`` and lists nothing as not run; the goals passed 8 of 8 and the ``record``
check 21 of 21.

.. list-table:: The compact derivative in ``r22`` against ``r21`` (release 2.1); times in ps
   :header-rows: 1

   * - Figure
     - ``r22``
     - ``r21``
     - Target
   * - Starting utilization, free-row density at floorplan / placed / routed
     - 65.60%, 64.8% / 65.0% / 67.6%
     - 64.99%, 64.6% / 65.0% / 67.6%
     - 65% within one point
   * - Setup at SS / TT / FF (func)
     - +6.47 / +234.0 / +281.8
     - +15.48 / +204.6 / +260.6
     - met
   * - Hold at SS / TT / FF
     - +29.7 / +17.3 / +8.41
     - +29.1 / +16.6 / +8.65
     - met
   * - Setup in the shift mode at SS
     - +4,987.9
     - not timed
     - met
   * - ``clk_core`` mean insertion and skew (sign-off)
     - 221.2, 20.5
     - 220.1, 25.9
     - 260 and 40 at most
   * - Clock pin slew at TT, port skew (sign-off)
     - 38.1, 10.8
     - 35.4, 12.0
     - 60 at most
   * - Power at the workload (clock group)
     - 58.167 mW (2.894 mW)
     - 58.165 mW (2.875 mW)
     - 58.17 mW at most
   * - SLVT share
     - 22.0% of 67,212 cells
     - 22.4% of 67,138
     - 25% at most
   * - Static IR drop
     - 1.541% (estimate)
     - 1.555% (estimate)
     - 3% at most
   * - Wire, router violations (sign-off / ECO router), DRC markers
     - 253,811 um, 0 / 0, 0
     - 254,726 um, 0 / 0, 0
     - clean
   * - Coverage, mutants
     - 100% / 98.3%; 90.0% and 95.0%
     - 100% / 98.3%; 93.3% and 95.0%
     - 90%; 85% and 70%

The derivative's power is 0.003 mW under its bar (an estimate on typical SRAM views), and its setup at SS +6.47 ps.
Its views and reports followed (to 16:30:44): the views were read back 7 of 7, every Liberty port 1.1 to 6.4 ps more
pessimistic than flat timing, and the abstract equal to the derivative's own listing and to release 1.2's pin names,
sides, order and layers. The clock report at SS gives ``clk_core`` a mean late arrival of 240.7 ps with 22.5 ps of
skew (17.4 and 16.7 at TT and FF), every branch within +6.2, +5.5 and +5.8 ps of the ungated mean, and SRAM clocks
-4.3 to +7.4 ps from the register mean. The flow added 1,970 hold buffers (SRAM 657, scan 491, ports 652, functional
170), against the derivative's bar of 2,202. The latency was 59 cycles on each of 1,024 indices, and the 20 lane stages
lay at 6.5 to 65.2 ps of slack. ``make signoff-layout`` of the derivative took 1 hour 7 minutes from its routed layout,
with a peak of 21.2 GB.

This run shows ``make signoff`` of both configurations only in parts: every stage to the routed layouts in the
first run, and the derivative's ECO, sign-off and views from that routed layout with the later commit. Run ``r22s``
(:doc:`r22s`) is one ``make signoff`` of both from an empty ``build/``, at ``2d5102f``; it signed off both and gave the
same figures.
