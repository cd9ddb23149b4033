Floorplan trials of the compact derivative
==========================================

The compact derivative (doc/spec.rst, "Compact derivative") was tried in three floorplans, each carried from the
floorplan through the tree stage with its hold repair and then global routing, since most hold buffers and every
cell of the tree are added at the tree stage. Each trial started from the synthesized database of ``base``, ran on 7
threads beside another trial, and used the outline of ``flow/compact.mk`` (die 166.104 x 110.700 um, 64.99% starting
utilization) and a target density of 0.66. The trials ran as ``compact_c1`` to ``compact_c3`` with the flow of commit
``40bf240``, and differ only in the settings named below. Their free-row densities were read afterwards with the
``scripts/utilization`` of the commit that adds this record.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine between the slice SRAM columns
     - Pin mouth depth
     - Reason
   * - ``compact_c1``
     - 22.0 um
     - 4.32 um
     - Release 2.0's floorplan in the new outline, the base line
   * - ``compact_c2``
     - 26.0 um
     - 4.32 um
     - The mid band falls from 31.0 to 22.3 um and loses about 470 um2 of rows in which ``r2s`` placed 1,022 um2 of
       window, loader and issue logic. A spine 4 um wider gives back 4 x 84 = 336 um2 of rows beside the SRAM pin
       edges, at the cost of 4 um of lane width.
   * - ``compact_c3``
     - 22.0 um
     - 2.16 um
     - The detailed placer keeps every mouth empty (below), so release 2.0's 4.32 um mouths at half density are in fact
       4.32 um of empty rows. A 2.16 um mouth leaves the empty area that the half density was meant to leave and gives
       back 423 um2 of rows.

First attempt: taps in a pin mouth
----------------------------------

The first run of ``compact_c1`` and ``compact_c2`` stopped in detailed placement:

::

    [WARNING DPL-0004] Placed in rows check failed (38).
     TAP_TAPCELL_ROW_160_1_1610
     ...
    [ERROR DPL-0033] detailed placement checks failed.

All 38 taps stand at x = 126.900 um in the rows beside the weight SRAM, inside its mouth (124.524 to 128.844 um). The
detailed placer treats a partial blockage as a full one, and a fixed tap cannot move out of it. With the weight
mouth removed from the failed database, ``check_placement`` passed. In release 2.0 the tap columns happen to miss every
mouth. Release 2.0's routed layout (``r2s``) also holds no cell in any of its five mouths, against 20 to 47% of each
hold strip, endcaps included:

::

    soft   19.96  1.08 cells 256 area 11.8 of 47.7 (25%)
    mouth  21.04  1.08 cells   0 area  0.0 of 190.8 (0%)
    ...
    soft  141.75 47.83 cells 222 area 12.0 of 25.7 (47%)
    mouth 137.43 47.83 cells   0 area  0.0 of 102.6 (0%)

``flow/tapcell.tcl`` now moves a tap that lands in a mouth along its row to the nearer side of the mouth, 38 taps in
the derivative and none in release 2.0. Release 2.0's floorplan databases kept ``r2s``'s hashes (``2_1`` to ``2_4``,
for example ``2_3_floorplan_tapcell`` ``1071b6bf16f22e14b245``). ``scripts/utilization`` counts each mouth whole in the
free rows from then on, which puts release 2.0 at 52.5% at the floorplan and 55.0% routed, and the derivative with
release 2.0's mouths at 64.6% at the floorplan.

Results
-------

Slacks are the flow's at its SS and FF corners on placement and global-routing estimates: after the tree stage's
repair (``4_1_cts.log``) and at the end of global routing with its repair (``5_global_route.rpt``). Release 2.0's
figures are those of ``r2s``'s own stages. Free-row density is cell area, taps included, over the rows less the hold
strips and mouths.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``compact_c1``
     - ``compact_c2``
     - ``compact_c3``
     - ``r2s``
   * - Free-row density at floorplan, placed, tree, global route
     - 64.6, 64.9, 67.1, 67.5%
     - 64.6, 65.0, 67.1, 67.6%
     - 62.5, 62.7, 64.9, 65.3%
     - 52.5, 52.8, 54.6, 55.0%
   * - Setup / hold before the tree stage's repair
     - -174.9 / -64.5 ps
     - -193.7 / -50.1 ps
     - -97.2 / -68.2 ps
     - -91.3 / -49.6 ps
   * - Setup / hold after the tree stage's repair
     - +8.63 / +13.93 ps
     - +8.14 / +14.00 ps
     - +8.48 / +14.65 ps
     - +8.81 / +13.46 ps
   * - Setup / hold at global routing
     - -5.37 / +15.22 ps, TNS -17.4 ps
     - +4.07 / +15.08 ps
     - -6.44 / +15.07 ps, TNS -11.6 ps
     - +5.56 / +15.23 ps
   * - Global-routing overflow
     - none
     - none
     - none
     - none
   * - Usage of M2 / M3 / all layers
     - 46.5 / 33.0 / 18.5%
     - 46.2 / 33.5 / 18.5%
     - not read
     - 39.3 / 27.9 / 15.7%
   * - Hold buffers: SRAM inputs, scan shift, ports, functional
     - 555, 527, 780, 245
     - 598, 499, 725, 241
     - 673, 502, 690, 216
     - 563, 460, 625, 289 (routed)
   * - Hold buffers in all
     - 2,107
     - 2,063
     - 2,081
     - 1,937 (routed)

The hold buffers are counted by ``scripts/hold_buffers.tcl`` over ``3_place``, ``4_1_cts`` and ``5_1_grt``
(``HOLD_STAGES``), against the derivative's bar of 2,202. In every trial the worst setup endpoint of the global-routing
repair is the curvature stage of the lane (``u_curvature.scaled_low_s15``), as in ``r2s``. ``compact_c2`` ends the
repair at +6.65 ps against its 10 ps margin and keeps +4.07 ps after the hold repair and legalization that follow.
``compact_c3`` ends it at +5.02 ps and loses 11.5 ps in those steps, ``compact_c1`` ends it at -5.17 ps.

Congestion
----------

The maps come from ``make congestion-map``, which routes the global-routing database again with the flow's layers and
adjustments, and reads no overflow in any trial (``congestion.rpt``: "No global-routing edge overflows"). They were
scaled to 800 pixels for this record (``convert -resize 800x -colors 96``).

.. figure:: r2s_congestion.png

   Release 2.0, run ``r2s``, at global routing: the mid band between the slice SRAM rows is the busiest region.

.. figure:: compact_c1_congestion.png

   ``compact_c1``: the band is busier than in ``r2s``, most of all near the west pins, and the placer fills the spine
   with lane logic south of the band.

.. figure:: compact_c2_congestion.png

   ``compact_c2``: the same band, with the window logic spread over a wider spine.

.. figure:: compact_c3_congestion.png

   ``compact_c3``: the shallower mouths let cells up to 2.16 um from the pin edges.

.. figure:: compact_c2_grt.png

   ``compact_c2`` at global routing, drawn by ``scripts/layout_picture``: window and slice logic in orange, lane in
   green, configuration unit in purple, mouths and hold strips hatched.

Choice
------

``compact_c2`` was the only trial that met setup at global routing, with no overflow and 2,063 hold buffers, so its
spine of 26 um went into ``flow/compact.mk`` and the derivative keeps release 2.0's 4.32 um mouths. The shallower
mouths of ``compact_c3`` gave back rows and cut the setup miss before the tree stage's repair by half, but they did not
carry that through to global routing and added 118 SRAM hold buffers. ``compact_c2`` went on to detailed routing, the
timing ECO and sign-off (run ``compact_c2``, ``runs/compact_c2.rst``).

The floorplan check was seen to fail on a bad input for each configuration. With release 2.0's targets on
``compact_c1``'s placed database:

::

    check_floorplan: FAIL utilization at the floorplan 65.00% is within 1.0 of 56%
    check_floorplan: FAIL die 0.000 0.000 166.104 110.700 is the configuration's 0.000 0.000 179.010 119.340
    check_floorplan: FAIL, 2 failures

and with the derivative's targets (``--config flow/compact.mk``) on ``r2s``'s placed database:

::

    check_floorplan: FAIL utilization at the floorplan 55.67% is within 1.0 of 65%
    check_floorplan: FAIL die 0.000 0.000 179.010 119.340 is the configuration's 0.000 0.000 166.104 110.700
    check_floorplan: FAIL, 2 failures

The order comparison of ``scripts/abstract_pins`` passed on ``r2s``'s abstract against release 1.2's listing (295
signal pins and 2 supply pins) and failed on a copy of it with the shapes of ``sl_data[0]`` and ``sl_data[1]``
swapped:

::

    the order along the west edge differs from place 1 on (sl_data[1] sl_data[0] sl_data[2] against sl_data[0] sl_data[1] sl_data[2])
    abstract_pins: FAIL, the pins of the abstract differ from tests/cases/abstract_release_1_2.txt in name, direction, layer, side or order
