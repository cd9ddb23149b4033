Tree trials of release 2.0
==========================

The designed tree of ``clk_core`` (doc/spec.rst, "Clock tree") was tried at the tree stage alone before any
routing. Trials ``a1`` to ``a9`` built the tree on the placed database of run ``full7`` (release 1.2's
``3_place.odb``), so that every trial saw the same floorplan and placement, and measured it at SS on placement
estimates with every clock wire on M2 and M3, before timing repair. Run ``r2a`` then built the tree on release 2.0's
own placement in the flow's CTS stage, with timing repair, and went on to routing.

Bars at the tree stage
----------------------

Placement estimates are not the routed figures. Release 1.2's own tree, measured the same way (``make
clock-report-tree`` on its ``4_1_cts.odb``), is compared below with its sign-off figures from the project's clock
report on sign-off's extraction. A trial passed at the tree stage when it met the release 2.0 target shifted by
release 1.2's change from the tree stage to sign-off, less 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, tree stage
     - Release 1.2, sign-off
     - Shift
     - Release 2.0 target
     - Tree-stage bar
   * - ``clk_core`` mean late arrival, SS
     - 393.7
     - 320.8
     - -72.9
     - 260
     - 327.9
   * - ``clk_core`` skew, SS
     - 66.6
     - 61.7
     - -4.9
     - 40
     - 39.9
   * - ``clk_core`` skew, TT
     - 57.0
     - 45.5
     - -11.5
     - 30
     - 36.5
   * - ``clk_core`` skew, FF
     - 50.4
     - 36.4
     - -14.0
     - 25
     - 34.0
   * - ``clk_cfg`` mean late arrival, SS / TT / FF
     - 196.2 / 140.3 / 109.0
     - 179.3 / 128.5 / 100.4
     - -16.9 / -11.8 / -8.6
     - within 10 of release 1.2
     - within 5 of the tree stage

All figures are in ps. The estimate is pessimistic for release 1.2's tree too, because its upper levels route on M4 and
M5.

Trials
------

.. list-table:: Registers of ``clk_core`` at SS on placement estimates, before timing repair (ps)
   :header-rows: 1

   * - Trial
     - Change
     - Late min to max
     - Skew
     - Mean
   * - release 1.2
     - the tree builder's tree, after repair
     - 358.8 to 425.4
     - 66.6
     - 393.7
   * - ``a1``
     - root, trunk, four upper-level buffers, sixteen taps, first cells at their registers' centroids, leaves of 28
     - 259.0 to 470.8
     - 211.8
     - 361.2
   * - ``a2``
     - gates over 160 registers copied; sizes stepped one size a round toward the mean
     - 264.3 to 338.6
     - 74.3
     - 316.6
   * - ``a4``
     - every size tried per branch, timer updated incrementally
     - 275.8 to 397.2
     - 121.4
     - 331.8
   * - ``a6``
     - as ``a4``, with the nets of each resized cell estimated again
     - 275.8 to 333.4
     - 57.6
     - 311.5
   * - ``a7``
     - upper-level buffers ``BUFx24``; taps feed at most six branches
     - 293.2 to 348.6
     - 55.4
     - 325.7
   * - ``a8``
     - upper-level buffers back to ``BUFx16f``; taps from ``BUFx4`` to ``BUFx24``
     - 281.9 to 337.8
     - 55.9
     - 315.6
   * - ``a9``
     - each tap at the centroid of its branches; RVT sizes for the smallest branches; scan order by leaf
     - 302.8 to 327.2
     - 24.4
     - 315.6

``a1`` showed where the delay went: 220 ps to the tap outputs, and up to 100 ps more in a clock gate that drove 32
leaves over 76 by 78 um (the weight unit's 793 registers). Copying the large gates (``a2``) removed the long gate nets.

``a4`` predicted a mean of 296.0 ps and read 331.8 ps once the design was estimated again. A size change moves the
cell's pins, and the timer dropped the wire estimates of the cell's nets, so every fit was made on nets without wire.
From ``a6`` on, the balance estimates the nets of each resized cell again, and the prediction and the estimate agree
within 2 ps. ``a3``, which read every register pin for each size tried, was stopped after five minutes in its first round,
and ``a5`` stopped on a scripting error.

In ``a6`` to ``a8`` the remaining spread came from two ends. The smallest branches (the SRAM address gates, eight
registers on one leaf) arrived 25 to 30 ps early at the slowest LVT sizes, and the taps spread over 15 to 22 ps,
because each tap stood at its cluster's register centroid and not near the first cells that it fed, some of which sit
15 to 20 um away. A larger upper-level buffer made the taps later, not closer (``a7``). With the taps moved to their
branches and the RVT sizes allowed for small branches, ``a9`` met the skew bar with 15 ps to spare.

Run ``r2a``
-----------

Run ``r2a`` is ``make final`` at commit ``a08b48b`` on release 2.0's placement. The placement was made at ``32c420d``,
before the tag age assertion entered the loader. The assertion is simulation only, and the synthesized netlists of the
two commits are identical but for source-line attributes. Its tree stage, after the balance and timing repair, read
(``make clock-report-tree``):

.. list-table:: Tree stage of ``r2a``, placement estimates (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Bar
   * - ``clk_core`` mean late arrival
     - 315.0
     - 246.2
     - 207.0
     - 327.9 at SS
   * - ``clk_core`` skew
     - 27.0
     - 24.7
     - 25.9
     - 39.9, 36.5, 34.0
   * - Worst branch against the ungated mean
     - -10.3
     - -10.5
     - -11.0
     - 10
   * - SRAM clocks against the register mean
     - +3.3 to +9.8
     - -1.5 to +8.6
     - -4.8 to +8.1
     - 0 to 15, 12, 10 late
   * - ``clk_cfg`` mean late arrival
     - 193.9
     - 138.9
     - 108.0
     - 196.2, 140.3, 109.0 within 5

The worst branch is an SRAM address gate (eight registers) at every corner, 0.3 to 1.0 ps over the bar. The SRAM clocks
arrive up to 4.8 ps before the register mean at FF, which helps hold into the SRAMs and costs setup only on their
inputs.

The flow's timing repair after the tree left setup at +8.93 ps and hold at +14.21 ps on placement estimates, against the
margins of 10 and 15 ps. It added 1,795 hold buffers, and ``flow/port_hold.tcl`` 136 more on input port paths: 1,931
at the tree stage, against 4,319 in release 1.2's ``4_1_cts.odb``. Before repair the lane's worst setup path read
-88.1 ps (``u_exp2.g_mantissa_s10[18]``), and repair reached +8.93 ps by resizing and buffering.

.. figure:: r2a_tree.png

   The tree of ``clk_core`` in ``r2a`` after the balance and repair (``scripts/layout_picture
   build/flow/results/asap7/snowcap_mrf/base/4_1_cts.odb runs/r2a_tree.png --clock clk_core``): root and trunk in red,
   upper levels in orange, taps in magenta, first cells in blue (clock gates framed), leaves in teal.

.. figure:: release_1_2_tree.png

   Release 1.2's tree (run ``full7``, ``base/4_1_cts.odb``) drawn the same way. The tree builder's levels are found
   from the structure, so its clock gates stand at several levels.

Scan order by leaf cut the shift paths between two clock leaves from 2,143 to 418 in ``r2a`` (2,249 to 373 on release
1.2's placement in ``a9``).

Run ``r2b``
-----------

Run ``r2b`` repeated the tree stage of ``r2a`` on the same placement at commit ``85612c0``, with the clock nets named
apart from their drivers, the dangling buffers of the scan order removed until none is left, and the double-spacing
rule on M4 to M7 only. The balance gave the same arrivals as in ``r2a`` round for round (301.8 to 328.7 ps, mean
315.0 ps at SS), the repair the same slacks (+8.93 and +14.21 ps) and the same 1,931 hold buffers, and the scan order
removed 9 buffers where ``r2a`` removed 3 and left 3 dangling. Sign-off's equivalence check passed on its tree-stage
netlist without any renaming (``signoff run signoff/snowcap_mrf.toml --only equiv -D layout=r2bcts``, 6 of 6 items).

``r2b`` then went on through global and detailed routing at the same commit on 12 threads, as a check of the scripts
and not as a signed-off run. Global routing's repair ended at -0.18 ps of setup on global-routing estimates, as in
``r2a``, and added 79 hold buffers (75 in ``r2a``). The detailed router ended with 0 violations after four optimization
passes (11,506, 1,142, 598, 28, then 0) in 30 minutes. Sign-off's DRC check alone on ``r2b``'s layout (``signoff run
signoff/snowcap_mrf.toml --only drc -D layout=r2b``) found the same V1.S.2 marker as in ``r2a``, at (113.51, 35.27) um on
the clock pin of ``u_config_core.u_taken_gate.u_icg``, so limiting the clock rule to M4 to M7 did not remove it. The
check runs the deck on 44 of the die's 216 windows; two more draws (``--seed 2`` and ``--seed 3``) found no marker in
their windows. The other gates also carry a V1 in their ``CLK`` pin, but no draw found a marker at one. No other
sign-off check was run on ``r2b``.

Trials ``r2c`` and ``r2d``
--------------------------

Both trials are the flow's CTS stage on ``r2b``'s placed database (``3_place.odb``, release 2.0's placement) at the
scripts of commit ``3afb1e1``, on 4 threads, measured with ``scripts/clock_report.tcl`` on placement estimates
(``CLOCK_SPEF=placement``, as ``make clock-report-tree``). ``r2c`` leaves the ``ICG*DC`` gates out of the sizes, whose
clock pin broke V1.S.2 in ``r2a`` and ``r2b`` (``doc/design_review.rst``, row 26), and keeps gate copies at 160
registers; ``r2d`` copies gates above 84 registers, so that no first cell drives more than four leaves.

.. list-table:: Tree stage of ``r2c`` and ``r2d``, placement estimates, after the balance and timing repair (ps)
   :header-rows: 1

   * - Figure
     - ``r2b`` (160, with ``ICGx8DC``)
     - ``r2c`` (160)
     - ``r2d`` (84)
     - Bar
   * - Branches (gates and copies), leaves
     - 75 (60), 246
     - 75 (60), 246
     - 112 (96), 246
     -
   * - ``clk_core`` late arrival at SS, min to max
     - 301.8 to 328.7
     - 294.5 to 335.4
     - 300.0 to 329.5
     -
   * - ``clk_core`` mean late arrival at SS / TT / FF
     - 315.0 / 246.2 / 207.0
     - 317.7 / - / -
     - 310.3 / 243.3 / 205.1
     - 327.9 at SS
   * - ``clk_core`` skew at SS / TT / FF
     - 27.0 / 24.7 / 25.9
     - 40.9 / - / -
     - 29.4 / 25.3 / 28.4
     - 39.9, 36.5, 34.0
   * - Worst branch against the ungated mean, SS / TT / FF
     - -10.3 / -10.5 / -11.0
     - +20.2 / - / -
     - +18.4 / +16.1 / +15.8
     - 10
   * - SRAM clocks against the register mean, SS / TT / FF
     - +3.3 to +9.8 / -1.5 to +8.6 / -4.8 to +8.1
     - -
     - +2.0 to +5.5 / -0.8 to +8.4 / -2.9 to +4.9
     - 0 to 15, 12, 10 late
   * - ``clk_cfg`` mean late arrival at SS / TT / FF
     - 193.9 / 138.9 / 108.0
     - 193.9 / - / -
     - 193.9 / 138.9 / 108.0
     - within 5 of 196.2, 140.3, 109.0
   * - Setup and hold after repair
     - +8.93, +14.21
     - +9.09, +14.93
     - +8.81, +13.46
     -
   * - Hold buffers of the repair after the tree
     - 1,795
     - 1,834
     - 1,741
     -

The ``r2b`` column is ``r2a``'s tree stage, which ``r2b`` repeated (above). ``r2c`` and ``r2d`` were measured at SS
only for ``r2c`` and at all three corners for ``r2d``. Without ``ICGx8DC``, the branches that ``r2b`` had sized to it
come out late on the estimate, and ``r2c``'s skew misses the bar. With the smaller branches of ``r2d`` the skew is
back within the bar. Its worst branches (``u_config_core.taken_clk`` at SS, the lane's ``curvature_clk`` at TT and FF,
and the lane's ``params_clk``) are gates that ``r2b`` had sized to ``ICGx8DC``, and which read early on ``r2a``'s routed
layout (-6.1, -5.2 and -9.0 ps at SS), so the estimate is pessimistic for them. Routing moves every branch by some
picoseconds against the estimate either way, and the balance is finished on the routed layout by the timing ECO
(``flow/branch_eco.tcl``). ``r2d`` is the tree of release 2.0. It met the tree-stage bars of insertion, skew and
``clk_cfg``; it missed the branch balance, which is judged on the routed layout, and its SRAM clocks arrive up to 0.8 ps
at TT and 2.9 ps at FF before the register mean, where ``r2b``'s arrived up to 1.5 and 4.8 ps before it.

The branch ECO was tried on ``r2b``'s routed database with the flow's own extraction (``6_final.spef``) at both corners,
without routing. Sizing the leaves alone left 19 of 37 branches outside 5 ps: the early branches are held by the slew
limit, and a late branch's larger leaves load its gate. Sizing the gate, the leaves and the gate again, in rounds,
brought the gated branches from -11.8 to +12.7 ps to -6.0 to +11.1 ps of the ungated mean at SS. The last late
branches (``u_window/active_clk`` +11.1, a branch of six leaves, and copies of the window gates) were ``ICGx5`` at
their largest size, which the smaller branches of ``r2d`` relieve. Sizing the ungated branches to the centre of the
gated offsets moved the ungated mean by only 0.4 ps, because most ungated first cells were already at their smallest
size.

``r2d`` then went on through global and detailed routing and the final stage on 4 threads, beside the release run and
as a preview of it (the release run's tree stage read the same slacks, +8.81 and +13.46 ps). The detailed router ended
with 0 violations after four optimization passes (11,456, 1,016, 522, 18, then 0) in 88 minutes. Sign-off's DRC
check alone on its layout, in three draws of 44 windows each (``signoff run signoff/snowcap_mrf.toml --only drc -D
layout=r2d``, with no seed, ``--seed 2`` and ``--seed 3``), found no marker.

