Integration notes
=================

SNOWCAP-MRF is a flat ASAP7 hard macro, 179.010 um wide and 119.340 um high (its compact derivative, 166.104 by 110.700
um, is under "Compact derivative (release 2.1)"). Each reconstruction core places one copy beside its data-term engine.
The west edge faces the volume DMA and the update scheduler, the east edge faces the data-term engine, and the south
edge takes configuration, clocks, resets and scan. The north edge has no pins. The ports, registers and protocols are
specified in :doc:`interface`, and the clocking and floorplan in :doc:`spec`.

Pins
----

Signal pins sit on the die edge, each a 0.24 um by 0.024 um shape on M4 (west and east) or M5 (south). Positions are pin
centres in um from the south-west corner of the die, along y on the west and east edges and along x on the south edge.
Each group runs from the first position to the last in the order given, and bus bits run from bit 0 upward.

.. list-table:: Signal pins in run ``full5`` (release 1.0)
   :header-rows: 1

   * - Group
     - Side
     - Layer
     - First
     - Last
     - Order
   * - Slice load
     - West
     - M4
     - 45.324
     - 65.820
     - ``sl_data[0]`` to ``sl_data[63]``, ``sl_ready``, ``sl_valid``
   * - Voxel issue
     - West
     - M4
     - 66.156
     - 74.028
     - ``vi_index[0]`` to ``vi_index[23]``, ``vi_ready``, ``vi_valid``
   * - Results
     - East
     - M4
     - 3.708
     - 115.644
     - ``res_curvature[0]`` to ``res_curvature[31]``, ``res_influence[0]`` to ``res_influence[31]``,
       ``res_potential[0]`` to ``res_potential[31]``, ``res_tag[0]`` to ``res_tag[7]``, ``res_valid``
   * - Scan inputs
     - South
     - M5
     - 61.260
     - 71.820
     - ``scan_in[0]`` to ``scan_in[8]``, ``scan_en``
   * - Configuration inputs
     - South
     - M5
     - 73.020
     - 121.212
     - ``cfg_addr[0]`` to ``cfg_addr[7]``, ``cfg_req``, ``cfg_wdata[0]`` to ``cfg_wdata[31]``, ``cfg_write``
   * - Clocks and resets
     - South
     - M5
     - 122.364
     - 125.916
     - ``rst_cfg_n``, ``clk_cfg`` (123.564), ``clk_core`` (124.716), ``rst_core_n``
   * - Configuration outputs
     - South
     - M5
     - 127.068
     - 164.700
     - ``cfg_ack``, ``cfg_rdata[0]`` to ``cfg_rdata[31]``
   * - Scan outputs
     - South
     - M5
     - 165.852
     - 175.260
     - ``scan_out[0]`` to ``scan_out[8]``

The abstract blocks M1 to M8 over the whole macro, and no signal of yours may cross it. M9 carries only the block's
supply pins, which are described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - ``clk_core``
     - 889 ps (1.125 GHz)
     - 10 ns
   * - ``clk_cfg``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. The crossings between them are synchronized inside the block, and your constraints
should declare the clocks asynchronous.

Your tree must reach the block's port registers at the same time as your own registers that exchange data with them, or
the port budgets below no longer hold. Treat each clock pin as a sink with the mean late arrival of the table as its
insertion delay, and balance your tree to that. The figures are latencies from the clock pin on the extracted parasitics
of sign-off, with the 5% derate. Late arrivals launch setup paths and early arrivals capture hold paths. Skew is the
spread of the late arrivals.

.. list-table:: Clock arrival at the registers of the release 1.0 layout (ps), SS and FF from run ``full5``, TT from ``make clock-report`` on the same layout
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Late min
     - Late mean
     - Late max
     - Skew
     - Early min
     - Early mean
     - Early max
   * - ``clk_core``
     - SS
     - 5,111
     - 297.2
     - 320.8
     - 358.9
     - 61.7
     - 254.3
     - 275.8
     - 311.1
   * - ``clk_cfg``
     - SS
     - 233
     - 165.5
     - 179.3
     - 187.7
     - 22.2
     - 143.8
     - 152.4
     - 158.6
   * - ``clk_core``
     - TT
     - 5,111
     - 212.9
     - 231.0
     - 258.4
     - 45.5
     - 183.1
     - 199.3
     - 224.7
   * - ``clk_cfg``
     - TT
     - 233
     - 119.5
     - 128.5
     - 134.9
     - 15.5
     - 104.1
     - 109.7
     - 114.4
   * - ``clk_core``
     - FF
     - 5,111
     - 165.9
     - 181.0
     - 202.2
     - 36.4
     - 143.4
     - 156.8
     - 176.6
   * - ``clk_cfg``
     - FF
     - 233
     - 94.0
     - 100.4
     - 106.0
     - 12.0
     - 82.3
     - 86.3
     - 90.4

Port budgets
------------

Each budget is your share of the period, counted from the mean clock arrival at the block's port registers. An input
delay is the latest time after that edge at which your data reaches the pin, and the block uses the rest of the period.
An output delay is the time that your logic needs from the pin to the next edge. The minimum delay is 0 ps on all ports,
and data at a pin must not change before the edge in either direction. The block meets these budgets with 27 ps of setup
and 8 ps of hold uncertainty, a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output. Drive each input at
least as strongly and keep each output load at or below 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``sl_*``
     - ``clk_core``
     - 445 ps
     - 445 ps
   * - ``vi_*``
     - ``clk_core``
     - 355 ps
     - 355 ps
   * - ``res_*``
     - ``clk_core``
     -
     - 355 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 4.5 ns
     - 4.5 ns
   * - ``rst_core_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``clk_core``
     - 355.6 ps
     - 355.6 ps
   * - ``rst_cfg_n``, ``scan_in[8]``, ``scan_out[8]``
     - ``clk_cfg``
     - 4 ns
     - 4 ns
   * - Every port in scan shift
     - the port's clock, and both for ``scan_en``
     - 4 ns
     - 4 ns

The last three rows are 40% of the period of their clock.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous to both clocks, and each is synchronized inside its own
domain. Hold each reset low for at least 48 ``clk_core`` cycles and at least 4 ``clk_cfg`` cycles, whichever is longer,
with both clocks running. At the functional clocks that is 42.7 ns, and with both clocks at 10 ns it is 480 ns. Hold
``rst_cfg_n`` low for at least ``L + 8`` ``clk_core`` cycles plus 2 ``clk_cfg`` cycles as well, so that the core
finishes a request that the reset abandons, and its acknowledge reaches the port, before the port can launch the next.
``L`` is the result latency, 59 cycles for release 2.0 and the compact derivative. The minimum of ``rst_cfg_n`` is
therefore 79.6 ns at the functional clocks and 690 ns with both clocks at 10 ns.

At power-up, start both clocks, assert both resets for the minimum length and release them in any order. The weight
table is not cleared by either reset and powers up unknown. Load each weight set that you use through the configuration
port, and write the parameters that differ from their reset values. Then start the slice stream at slice 0 of pass 0
and the index stream.

Either reset can also be asserted alone, at any time and in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - What your logic does afterwards
   * - ``rst_core_n``
     - Voxels in flight are lost without a result. Parameter registers return to their reset values and
       ``CFG_STATUS.CORE_RESET`` is set. The weight table keeps its contents.
     - Restart the slice stream at slice 0 of pass 0 and the index order from its start. Write the parameters,
       ``LAST_Z`` included, before the index stream restarts, because the first index latches ``LAST_Z`` for pass 0.
   * - ``rst_cfg_n``
     - The configuration port returns to idle. Core traffic goes on.
     - Lower ``cfg_req`` before the next request, because a request is taken only after ``cfg_req`` has been seen low.
       A request in progress may complete in the core without an acknowledge.

No port accepts a transfer while the logic behind it is in reset. ``sl_ready`` and ``vi_ready`` fall within four
``clk_core`` cycles of the fall of ``rst_core_n``, and ``cfg_ack`` is low from the fourth ``clk_cfg`` edge after either
reset falls until that reset ends.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical stripes on M9 that run the height of the core. Your grid connects to
them on M9.

.. list-table:: Supply pins and power in run ``full5`` (release 1.0)
   :header-rows: 1

   * - Item
     - Value
   * - ``VDD``
     - 16 shapes on M9, 1.6 um wide, 10.8 um apart, left edges at x = 8.76 to 170.76 um
   * - ``VSS``
     - 16 shapes on M9, 1.6 um wide, 10.8 um apart, left edges at x = 6.76 to 168.76 um
   * - Extent of every stripe
     - y = 2.151 to 117.189 um
   * - Power in the IR-drop analysis
     - 60.15 mW (estimate)
   * - Static IR drop from the M9 pins to the cells
     - 1.675% (estimate)

The limit on static IR drop is 3% of the supply on each rail, at the cells. The block's grid is designed for 2% from
its M9 pins, which leaves 1% to your grid. Your grid must therefore deliver the supply to the block's M9 pins within 1%
on each rail.

Scan
----

Nine chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are clocked by ``clk_core`` and chain 8 by
``clk_cfg``. To shift, run both clocks at 10 ns (100 MHz) and hold ``scan_en`` high, which puts every scan flop on its
scan input and opens every clock gate. In the functional mode ``scan_en`` must be held low. Switch ``scan_en`` within
40% of the 10 ns period after the clock edge, as for the other ports in shift. After a shift, assert both resets for
their minimum length before the functional mode, as at power-up.

Each scan flop passes its data to the next from its inverted output. A chain with an odd number of flops therefore
delivers its data inverted at ``scan_out``.

.. list-table:: Scan chains of release 2.0 and the compact derivative in run ``r22s`` (release 2.2)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - At ``scan_out``
   * - 0 to 6
     - ``clk_core``
     - 639
     - inverted
   * - 7
     - ``clk_core``
     - 638
     - true
   * - 8
     - ``clk_cfg``
     - 234
     - true

Release 2.1's compact derivative, without the configuration port's fix, has 233 flops in chain 8,
delivered inverted. The chains are stitched by location after placement, and their lengths and order belong to one
layout. The flow lists
the flops of each chain in order in ``build/flow/reports/asap7/snowcap_mrf/base/scan_chains.txt``.

SRAM estimates
--------------

The SRAM macros (``fakeram_256x64`` and ``fakeram7_128x64``) have a typical timing view only, and the same view is used
at SS and at FF. The block's constraints therefore derate the SRAMs by 10% early and late instead of 5%. Every figure on
a path through an SRAM is an estimate, and so is any Liberty arc that passes through an SRAM. The comment of each
Liberty model says so. The power and IR-drop figures are estimates as well, because the analysis takes 4.0 mW for each
slice SRAM and 2.5 mW for the weight SRAM.

Hand-off views
--------------

``make views`` builds the views of the layout that ``LAYOUT`` names (default ``base``, or ``LAYOUT=base_eco`` for the
layout after the timing ECO) in ``build/views/<layout>/``, on the extraction that ``PARASITICS`` names. ``make signoff``
builds them for ``base_eco`` in ``build/views/base_eco/``, on the extraction of that layout's sign-off
(``build/signoff/full/parasitics``), whatever the verdict of sign-off. The Liberty models, the mode constraints and the SPEF rest on the extracted
parasitics of the layout at SS and FF.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``snowcap_mrf.gds``
     - Layout
   * - ``snowcap_mrf.lef``
     - Abstract: outline, signal pins, supply pins on M9, obstructions on M1 to M8
   * - ``snowcap_mrf_slow.lib``, ``snowcap_mrf_fast.lib``
     - Late Liberty timing models at SS and FF in the functional mode, for max (setup) analysis
   * - ``snowcap_mrf_slow_early.lib``, ``snowcap_mrf_fast_early.lib``
     - Early models with the same arcs, for min (hold) analysis
   * - ``snowcap_mrf_func_slow.sdc``, ``snowcap_mrf_func_fast.sdc``, ``snowcap_mrf_shift_slow.sdc``,
       ``snowcap_mrf_shift_fast.sdc``
     - Constraints of each mode at each corner, with every port delay resolved to a number
   * - ``snowcap_mrf.v``
     - Final netlist
   * - ``snowcap_mrf_slow.spef``, ``snowcap_mrf_fast.spef``
     - Extracted parasitics at SS and FF
   * - ``latency.rst``, ``stage_balance.txt``
     - Result latency of the workload run on the final netlist, and the slack of every lane stage at SS
   * - ``snowcap_mrf_views.txt``
     - Record of the build, written last: read-back verdicts, files, the port timing of each model against the netlist,
       and the clock arrivals used to resolve the constraints
   * - ``check/``
     - Tables and verdicts of the read-back

From release 2.0 on, the abstract must keep the pins and the outline of release 1.2, because your floorplan keeps them.
``make views`` lists the outline and every pin of the new ``snowcap_mrf.lef``, with its direction, use and port
rectangles, in ``abstract_pins.txt`` beside the views, and fails when that listing differs from
``tests/cases/abstract_release_1_2.txt``, the listing of release 1.2's abstract in run ``full7`` (297 pins with 327
shapes). It prints the first lines that differ. The obstructions are not compared, because they follow the routing. You
can run the comparison alone with ``make abstract-check LAYOUT=<layout>``.

In the mode constraints each port delay is the budget plus the late clock arrival (for ``-max``) or the early one (for
``-min``) at one port register near the mean, for an input, and the budget less that arrival for an output. The delays
therefore count from the edge at the block's clock pin, and the files refer to no pin inside the block. The Liberty arcs
count from the clock pin as well, so both already contain the block's insertion delay.

Liberty models
~~~~~~~~~~~~~~

Each model is characterized on the routed netlist with the SPEF of its corner, under the block's functional
constraints with their derates and without clock uncertainty, which your constraints add. Read both models of a corner,
the late one for max and the early one for min analysis:

.. code-block:: tcl

   read_liberty -max snowcap_mrf_slow.lib
   read_liberty -min snowcap_mrf_slow_early.lib

The two files have the same arcs and differ only in the clock-to-output tables. Each input has a setup and a hold
constraint to the clock of its interface. ``rst_core_n`` and ``scan_en`` have a setup constraint to ``clk_cfg`` as
well, which your ``set_max_delay -ignore_clock_latency`` between the clocks bounds, as the block's constraints do.
Constraint tables are indexed by the transition at the clock pin (10 to 120 ps) and at the data pin (5 to 160 ps), delay
and transition tables by the transition at the clock pin and the load on the output (1.25 to 80 fF). An input pin
carries the load of its net inside the block, early and late as capacitance ranges. An output pin carries none, because
its tables hold the net inside the block up to the pin.

Every arc includes a margin of 3.5 ps towards the safe side. The block's clock pins lead to their first buffers over an
RC line, which a Liberty pin cannot carry. Your timer drives the pin into a lumped load instead, and without the margin
the model would place the ``clk_core`` pin about 2 ps late at SS and 3 ps at FF against the layout, with the driver of
the block's constraints.

The read-back of ``make views`` times each model in a parent under the resolved functional constraints and compares
its worst setup and hold slack at every port with flat timing of the netlist and SPEF under the same constraints. It
fails when the model reads any port more than 1 ps better. The table gives the difference, flat slack less model slack,
over the ports of each interface in run ``lib4`` (``runs/liberty.rst``). A positive figure means the model is
pessimistic.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - slice load
     - input
     - 1.4 to 1.8
     - 5.9 to 6.1
     - 0.9 to 1.2
     - 6.3 to 6.7
   * - slice load
     - output
     - 6.1
     - 1.5
     - 6.9
     - 0.6
   * - voxel issue
     - input
     - 1.6 to 1.7
     - 6.0 to 6.1
     - 0.7 to 0.8
     - 6.8 to 6.9
   * - voxel issue
     - output
     - 6.1
     - 1.5
     - 6.9
     - 0.6
   * - results
     - output
     - 6.2
     - 1.3 to 1.5
     - 6.7 to 6.9
     - 0.6 to 0.8
   * - configuration
     - input
     - 3.7 to 3.9
     - 3.5 to 3.7
     - 3.2 to 3.4
     - 3.9 to 4.1
   * - configuration
     - output
     - 3.8 to 4.0
     - 3.4 to 3.6
     - 4.1 to 4.2
     - 3.0 to 3.1
   * - scan
     - input
     - 1.4 to 3.8
     - 3.6 to 6.2
     - 0.9 to 3.3
     - 4.0 to 6.6
   * - scan
     - output
     - 4.0 to 6.2
     - 1.3 to 3.4
     - 4.2 to 6.7
     - 0.8 to 3.0
   * - resets
     - input
     - 3.7 to 3.9
     - 3.7 to 5.9
     - 3.2 to 3.8
     - 4.0 to 6.7

Each view is read back in a fresh session before ``make views`` finishes, and a failed read-back fails the target. The
abstract is checked against the layout for its outline and for the side and layer of every pin. Each Liberty model must
have the abstract's ports, setup and hold arcs on every input and a clock-to-output arc on every output, and it is timed
in a parent that instantiates the block, as above. The netlist is linked with the cell and SRAM libraries of each
corner, the SPEF must annotate every driver, and its port slacks under the resolved constraints must agree with those
under the block's own constraints within 0.05 ps.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The Liberty models cover the functional mode only. ``scan_en`` is left free in them, so that its setup and hold arcs
  are present, and your functional constraints hold it at 0. To time scan shift, use the netlist with the SPEF and the
  ``shift`` constraints.
* The Liberty models hold timing only, with no power data.
* The models are written without input drivers, so your tools time your own driver on each input.
* The arcs already carry the block's derates. Do not derate the block instance again.
* The models are compared with flat timing only under the driver and load of the block's own constraints (BUFx2 on
  every input, 10 fF on every output). A much weaker driver on a clock pin can move the pin's arrival further from the
  layout's than the margin covers.
* The resolved constraints hold for their own layout and corner only. Rebuild the views after any change to the layout.
* The order of the flops in the scan chains is not among the views. The flow writes it (see Scan).

1.25 GHz grade (release 3.0, under way)
---------------------------------------

Release 3.0 adds a speed grade of the block for cores that run ``clk_core`` at 1.25 GHz (800 ps at SS). It keeps
release 2.0's function, outline, pins, pin order, layers and scan chains, so the parent can place either grade in one
footprint, and it returns a voxel every 26 cycles (48.1 million voxels a second). The grade's layout is not yet built
to sign-off, so it has no views, and the arrival table of both clocks at SS, TT and FF will come from its release
run. This section gives what the parent can plan on now.

.. list-table:: What differs from release 2.0
   :header-rows: 1

   * - Item
     - Release 2.0
     - 1.25 GHz grade
   * - ``clk_core`` period at SS
     - 889 ps
     - 800 ps
   * - ``sl_*`` input and output budget
     - 445 ps
     - 400 ps
   * - ``vi_*`` and ``res_*`` budgets
     - 355 ps
     - 320 ps
   * - ``cfg_*`` budgets, ``clk_cfg``
     - 4.5 ns, 10 ns
     - the same
   * - Result latency after the accept, constant
     - 59 cycles (52.5 ns)
     - 64 cycles (51.2 ns)
   * - Shortest ``rst_core_n``, with both clocks running
     - 48 ``clk_core`` cycles and 4 ``clk_cfg`` cycles
     - 50 ``clk_core`` cycles (40.0 ns) and 4 ``clk_cfg`` cycles
   * - Shortest ``rst_cfg_n``, with both clocks running
     - 67 ``clk_core`` cycles and 2 ``clk_cfg`` cycles (79.6 ns), 690 ns with both clocks at 10 ns
     - 72 ``clk_core`` cycles and 2 ``clk_cfg`` cycles (77.6 ns), 740 ns with both clocks at 10 ns
   * - SRAM power for IR analysis
     - 4.0 and 2.5 mW (18.5 mW)
     - 4.5 and 2.8 mW (20.8 mW)
   * - Cell energy a voxel at the workload, budget
     - 0.917 nJ (39.67 mW at 889 ps, run ``r2s``)
     - at most 0.963 nJ (46.2 mW at 800 ps)

The data-term engine's result schedule must take the grade's latency of 64 cycles in place of 59. The parent's
scheduler and DMA see the same handshakes, the same 26 cycles a voxel and the same order of results. ``rst_core_n``
must last at least 50 ``clk_core`` cycles at 800 ps, which is the same 4 ``clk_cfg`` cycles as before, and ``rst_cfg_n``
at least 72 ``clk_core`` cycles plus 2 ``clk_cfg`` cycles.

Release 2.2
-----------

Release 2.2 builds release 2.0 and the compact derivative again from the RTL with the configuration port's fix: a
request that ``cfg_req`` holds high through a reset of ``clk_cfg`` is no longer taken again after the release, and is
neither executed nor acknowledged (see :doc:`interface`, "Clocks and resets"). Both layouts come from run ``r22s``
(``make signoff`` with ``--release`` on a clean clone of ``2d5102f``, in which both configurations signed off), and
their views from ``make views`` of ``base_eco`` and ``compact_eco`` in the same run. The shift constraints leave ``scan_en`` free, so
that its switching is timed, and the shift view SDC does the same. The derivative's outline, pins and floorplan are
release 2.1's.

Take the late means of the tables below as the clock pins' insertion delays. Against release 2.0 (run ``r2s``),
``clk_core`` arrives 1.4 ps earlier at SS, 1.5 ps at TT and 1.5 ps at FF, and ``clk_cfg`` 1.9, 1.6 and 1.4 ps later.
The derivative's arrivals are its own, in the second table.

.. list-table:: Clock arrival at the registers of release 2.0 in run ``r22s`` (ps), ``make clock-report`` on sign-off's extraction
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Late min
     - Late mean
     - Late max
     - Skew
     - Early min
     - Early mean
     - Early max
   * - ``clk_core``
     - SS
     - 5,111
     - 222.6
     - 237.6
     - 251.3
     - 28.7
     - 188.7
     - 198.8
     - 209.7
   * - ``clk_cfg``
     - SS
     - 234
     - 168.7
     - 179.9
     - 188.0
     - 19.2
     - 146.2
     - 152.9
     - 158.6
   * - ``clk_core``
     - TT
     - 5,111
     - 167.8
     - 177.3
     - 187.8
     - 20.0
     - 142.9
     - 149.4
     - 157.9
   * - ``clk_cfg``
     - TT
     - 234
     - 121.8
     - 128.9
     - 135.1
     - 13.3
     - 104.7
     - 110.1
     - 114.6
   * - ``clk_core``
     - FF
     - 5,111
     - 136.7
     - 143.7
     - 152.5
     - 15.8
     - 115.5
     - 121.8
     - 129.0
   * - ``clk_cfg``
     - FF
     - 234
     - 95.2
     - 100.7
     - 106.0
     - 10.9
     - 81.8
     - 86.6
     - 90.7

.. list-table:: Clock arrival at the registers of the compact derivative in run ``r22s`` (ps), ``make clock-report`` on sign-off's extraction
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Late min
     - Late mean
     - Late max
     - Skew
     - Early min
     - Early mean
     - Early max
   * - ``clk_core``
     - SS
     - 5,111
     - 228.2
     - 240.7
     - 250.7
     - 22.5
     - 192.5
     - 201.6
     - 211.1
   * - ``clk_cfg``
     - SS
     - 234
     - 167.1
     - 176.5
     - 183.7
     - 16.6
     - 143.1
     - 149.7
     - 154.7
   * - ``clk_core``
     - TT
     - 5,111
     - 172.1
     - 180.3
     - 189.5
     - 17.4
     - 146.3
     - 152.0
     - 160.3
   * - ``clk_cfg``
     - TT
     - 234
     - 120.2
     - 126.4
     - 131.6
     - 11.4
     - 102.4
     - 107.9
     - 111.5
   * - ``clk_core``
     - FF
     - 5,111
     - 139.2
     - 146.6
     - 155.9
     - 16.7
     - 119.0
     - 124.3
     - 132.3
   * - ``clk_cfg``
     - FF
     - 234
     - 93.4
     - 98.9
     - 102.9
     - 9.5
     - 80.1
     - 84.9
     - 87.8

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2 against releases 2.0 and 2.1
   * - Ports, pins, pin order and outline
     - Unchanged: ``make views`` held release 2.0's abstract to release 1.2's listing and the derivative's to its
       own (``make abstract-check``)
   * - Configuration port
     - A request held high through a ``clk_cfg`` reset waits until ``cfg_req`` has been seen low, and the minimum of
       ``rst_cfg_n`` is longer (see "Resets")
   * - Scan chains
     - 5,345 flops in both configurations, one more in chain 8, which now has 234 flops and delivers its data true
       at ``scan_out[8]``
   * - Liberty models
     - Characterized from the new layouts; the read-back found every port of release 2.0's models 2.6 to 4.4 ps, and of
       the derivative's 1.1 to 6.4 ps, more pessimistic than flat timing
   * - Masks
     - Every mask, because both blocks are placed and routed again

Compact derivative (release 2.1)
--------------------------------

Release 2.1 adds the compact derivative and keeps release 2.0 as it is. The compact derivative implements release 2.0's
netlist again in a die of 166.104 x 110.700 um (18,387.7 um2, 13.9% smaller), for an array floorplan that places many
copies of the block (see :doc:`spec`, "Compact derivative"). Its ports, pin sides, pin order along each side and pin
layers are release 2.0's, its scan chains have the same count, ports and domains, and its function, constraints and
budgets are the same. Its views come from the release run ``r21`` at commit ``1bea7f0`` (``make signoff`` on a clean
clone, ``SIGNOFF PASS`` at the release bars on both configurations), built by ``make views`` from the layout
``compact_eco``. That layout and its views are equal to those of the development run ``compact_c2``
(``compact_c2_eco``), so the figures below hold for both runs.

.. list-table:: Signal pins of the compact derivative (run ``r21``)
   :header-rows: 1

   * - Group
     - Side
     - Layer
     - First
     - Last
     - Order
   * - Slice load
     - West
     - M4
     - 45.276
     - 59.676
     - as in release 2.0
   * - Voxel issue
     - West
     - M4
     - 59.868
     - 65.436
     - as in release 2.0
   * - Results
     - East
     - M4
     - 3.660
     - 107.052
     - as in release 2.0
   * - Scan inputs
     - South
     - M5
     - 65.196
     - 74.220
     - as in release 2.0
   * - Configuration inputs
     - South
     - M5
     - 75.180
     - 116.316
     - as in release 2.0
   * - Clocks and resets
     - South
     - M5
     - 117.324
     - 120.348
     - ``rst_cfg_n``, ``clk_cfg`` (118.332), ``clk_core`` (119.340), ``rst_core_n``
   * - Configuration outputs
     - South
     - M5
     - 121.308
     - 153.420
     - as in release 2.0
   * - Scan outputs
     - South
     - M5
     - 154.428
     - 162.444
     - as in release 2.0

The derivative's clock arrivals are its own. Balance the parent's tree of each copy to the late mean of the table
below at each corner, as for release 2.0, or the port budgets no longer hold.

.. list-table:: Clock arrival at the registers of the compact derivative in run ``r21`` (ps), ``make clock-report`` on sign-off's extraction
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Late min
     - Late mean
     - Late max
     - Skew
     - Early min
     - Early mean
     - Early max
   * - ``clk_core``
     - SS
     - 5,111
     - 230.1
     - 239.3
     - 257.3
     - 27.2
     - 193.1
     - 200.9
     - 217.7
   * - ``clk_cfg``
     - SS
     - 233
     - 168.6
     - 181.4
     - 188.4
     - 19.8
     - 142.6
     - 153.9
     - 163.6
   * - ``clk_core``
     - TT
     - 5,111
     - 173.6
     - 180.1
     - 194.5
     - 20.9
     - 146.5
     - 152.1
     - 165.4
   * - ``clk_cfg``
     - TT
     - 233
     - 119.5
     - 130.3
     - 137.5
     - 18.0
     - 101.9
     - 111.3
     - 119.9
   * - ``clk_core``
     - FF
     - 5,111
     - 140.3
     - 146.9
     - 159.7
     - 19.4
     - 119.9
     - 124.7
     - 136.2
   * - ``clk_cfg``
     - FF
     - 233
     - 92.6
     - 102.3
     - 109.5
     - 17.0
     - 79.5
     - 87.9
     - 95.9

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative against release 2.0
   * - Outline
     - 166.104 x 110.700 um against 179.010 x 119.340 um
   * - Ports, pin sides, order and layers
     - Unchanged, at new positions (``make abstract-check`` compares them with release 1.2's listing)
   * - Clock arrival at the registers
     - The derivative's own, in the table above
   * - Supply pins
     - M9 straps at the same 10.8 um pitch, 15 of each supply over the narrower core
   * - Power and IR drop
     - 58.165 mW at the workload and 1.555% of static IR drop in run ``r21`` (estimates, typical SRAM views),
       against 58.17 mW and 1.406%; the parent's share of the IR budget stays 1%
   * - Scan chains
     - Same count, ports and domains, with the order of the derivative's own layout

Release 2.0
-----------

Release 2.0 is built again from the RTL, which now holds the loader fix of release 1.2, and has a clock tree of
``clk_core`` designed for a short and balanced insertion (see :doc:`spec`, "Clock tree"). Its views come from the
release run ``r2s`` at commit ``aad048c`` (``make signoff`` on a clean clone, ``SIGNOFF PASS`` at the release bars).
Release 2.1's run ``r21`` built release 2.0 again beside the derivative, and its layout and views are equal to
``r2s``'s.

The insertion delay of ``clk_core`` is shorter by 81.8 ps at SS, 52.2 ps at TT and 35.8 ps at FF, so the parent must
balance its tree again to the new arrivals, or the port budgets no longer hold. Take the late mean of the table below
as the clock pin's insertion delay at each corner. ``clk_cfg`` moves by less than 2 ps.

.. list-table:: Clock arrival at the registers of run ``r2s`` (ps), ``make clock-report`` on sign-off's extraction
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Late min
     - Late mean
     - Late max
     - Skew
     - Early min
     - Early mean
     - Early max
   * - ``clk_core``
     - SS
     - 5,111
     - 227.5
     - 239.0
     - 251.9
     - 24.4
     - 191.5
     - 200.2
     - 213.1
   * - ``clk_cfg``
     - SS
     - 233
     - 165.0
     - 178.0
     - 186.9
     - 21.9
     - 143.4
     - 151.3
     - 157.5
   * - ``clk_core``
     - TT
     - 5,111
     - 170.5
     - 178.8
     - 189.8
     - 19.3
     - 144.5
     - 150.7
     - 161.4
   * - ``clk_cfg``
     - TT
     - 233
     - 119.3
     - 127.3
     - 133.8
     - 14.5
     - 103.9
     - 108.7
     - 113.3
   * - ``clk_core``
     - FF
     - 5,111
     - 137.9
     - 145.2
     - 155.4
     - 17.4
     - 117.2
     - 123.1
     - 132.5
   * - ``clk_cfg``
     - FF
     - 233
     - 94.0
     - 99.3
     - 104.5
     - 10.5
     - 81.5
     - 85.4
     - 89.2

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 against release 1.2
   * - Ports, pins and pin order
     - Unchanged: ``make views`` of ``r2s`` held the new abstract to release 1.2's listing (``make abstract-check``,
       outline and all 297 pins equal)
   * - Outline
     - Unchanged, 179.010 x 119.340 um
   * - Clock arrival at the registers
     - ``clk_core`` earlier by 81.8, 52.2 and 35.8 ps at SS, TT and FF (late mean), ``clk_cfg`` by 1.3, 1.2 and 1.1 ps
   * - Liberty models
     - Characterized from the new layout, one corner a session, so the clock-pin arcs and every port's setup, hold and
       clock-to-output carry the new arrivals; the read-back found every port of each model 3.0 to 4.1 ps more
       pessimistic than flat timing at SS and FF
   * - Port timing
     - The budgets of "Port budgets" hold once the parent's tree is balanced to the new arrivals
   * - Scan chains
     - Same count, ports and domains, with a new order of the flops (the manifest of the layout)
   * - Masks
     - Every mask, because the block is placed and routed again

Nothing of the release run stays open. The release run ``r2s`` left no marker in the timing ECO's own router report,
and sign-off passed with ``--release``. The 50 router markers of the earlier run ``r2r`` came from the tree builder's
double spacing on M1 and M2 and from resized clock cells, and the ECO now fails on any marker that its router reports.

Release 1.2
-----------

Release 1.2 is release 1.1's routed layout with the functional ECO ``slice_tag``, which fixes the stale slice tags of
release 1.1 (see :doc:`spec`, "Slice window"). Four gates are added on filler sites, one in front of the data pin of each
tag-valid flop of the slice loader, and only the nets that they change are routed again. No other cell is moved, resized
or removed. The hand-off views of release 1.2 are built from the ECO's layout, the flow variant ``slice_tag``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - Ports, pins and pin order
     - Unchanged
   * - Outline
     - Unchanged
   * - Placement of the release 1.1 cells
     - Unchanged
   * - Clock tree
     - Unchanged
   * - Timing at the ports
     - Unchanged, because the new gates sit on flop-to-flop paths inside the loader. Sign-off of the ECO reads the same
       worst setup and hold slack at SS, TT and FF as release 1.1.
   * - Abstract (LEF)
     - Written again from the ECO's layout, with the frozen pins and outline
   * - Liberty models
     - Characterized again from the ECO's layout, and never better than its flat timing at any port
   * - Masks
     - Every mask, because the new cells sit on the base layers

If your design takes release 1.1 and has not taped out, replace the views with those of release 1.2. If it has already
taped out with release 1.1, the fix needs every mask again. The ECO is a re-release of the block, not a metal fix,
because the released layout has no spare cells.
