Integration notes
=================

SNOWCAP-MRF is delivered as a hard macro with GDS, LEF, Liberty at SS and FF, the final netlist, SPEF and the SDC of each
mode. This page lists what the parent must provide around it.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour in the core
   * - West
     - ``sl_*``, ``vi_*``
     - Volume DMA and update scheduler
   * - East
     - ``res_*``
     - Data-term engine
   * - South
     - ``cfg_*``, ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``, ``scan_*``
     - Configuration bus, clock and reset distribution, scan controller

Signal pins are on the routing layers up to M7. The supply pins ``VDD`` and ``VSS`` are on M9. The parent routes no signal
over the macro on M1 to M7.

Timing
------

The block's port budgets assume that the parent spends the rest of each period outside: 445 ps of the 889 ps period
before ``sl_*`` inputs and after ``sl_ready``, 355 ps around ``vi_*`` and after ``res_*``, and 4.5 ns around ``cfg_*``.
They count from the mean clock arrival at the block's port registers, which the Liberty views include as the clock pin's
insertion delay. Drive each input with at least a ``BUFx2_ASAP7_75t_R`` and keep each output load at or below 10 fF, or
add a buffer.

``clk_cfg`` is asynchronous to ``clk_core``. Do not time paths between them in the parent: the block synchronizes every
crossing inside.

Power
-----

The static IR-drop limit is 3% of the supply at the cells. The block's grid is designed for 2% from its M9 pins to its
cells, so the parent grid must deliver the supply to the block's M9 pins within 1%.

Scan
----

Nine chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are clocked by ``clk_core`` and chain 8 by
``clk_cfg``. Shift at 10 ns on both clocks with ``scan_en`` high. Each scan flop drives the next one from its inverted
output, so a chain with an odd number of flops delivers its data inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each (runs ``full2`` and ``full3``)
     - Clock
   * - 0 to 6
     - 639
     - ``clk_core``
   * - 7
     - 638
     - ``clk_core``
   * - 8
     - 233
     - ``clk_cfg``

The lengths follow the placement and are given again with each release.
