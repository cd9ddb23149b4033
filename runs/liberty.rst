Liberty models against flat timing
==================================

The Liberty models of release 1.0 came from ``write_timing_model``. The read-back of ``make views`` now times each
model in a parent and compares its worst setup and hold slack at every port with flat timing of the netlist and SPEF
under the same resolved functional constraints. It fails when a model reads a port more than 1 ps better. Runs ``lib1``
to ``lib4`` built the models of release 1.1 on a copy of run ``full5``'s routed layout and of sign-off's extraction of
it, in a scratch clone of the working tree that became the release 1.1 commit. Each run took the views and the read-back
of both corners on 4 threads.

The check on the 1.0 models
---------------------------

The read-back was run on the 1.0 models of ``full5`` (``build/views/base_eco``), with each model read for both max and
min analysis, as release 1.0 used it. It fails at both corners::

   views_readback: slacks_func_slow_model.tsv against slacks_func_slow_netlist.tsv: 584 slacks compared, the model
       reads 134.20 ps better than flat timing at most, tolerance 1.0 ps
   views_readback: liberty_slow FAIL, 562 failures
   views_readback: slacks_func_fast_model.tsv against slacks_func_fast_netlist.tsv: 584 slacks compared, the model
       reads 80.10 ps better than flat timing at most, tolerance 1.0 ps
   views_readback: liberty_fast FAIL, 446 failures

Flat slack less model slack at SS, least and most over the ports of each interface (ps, negative where the model is
optimistic):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup in
     - Hold in
     - Setup out
     - Hold out
   * - slice load
     - -19.0 to -11.6
     - -34.3 to -27.8
     - -13.3
     - -48.2
   * - voxel issue
     - -12.8 to -10.8
     - -36.3 to -34.3
     - -16.5
     - -52.4
   * - results
     -
     -
     - -16.4 to -6.4
     - -49.0 to -45.2
   * - configuration
     - -9.3 to -6.1
     - -22.9 to -18.8
     - -7.1 to 0.5
     - -46.1 to -32.3
   * - scan
     - -17.4 to -7.2
     - -33.7 to -21.6
     - -15.4 to -0.7
     - -56.7 to -40.3
   * - resets
     - -134.2 to -5.0
     - -31.7 to -20.2
     -
     -

Causes and fixes
----------------

``flow/views_model.tcl`` keeps the writer's pins, buses and clock insertion arcs and replaces every signal arc with
tables characterized on the layout itself.

.. list-table::
   :header-rows: 1

   * - Gap in the 1.0 models
     - Cause
     - Fix
   * - Output hold, 32 to 57 ps at SS
     - One clock-to-output table per output, the late one, which hold uses as well
     - Two libraries with the same arcs, the late one for ``read_liberty -max`` and the early one for ``-min``
   * - Input setup 6 to 19 ps and hold 19 to 36 ps at SS
     - The writer times launch and capture from one timing, so the 5% derate between them is lost
     - Each constraint is the block's own late data arrival against its early clock, or early data against late clock
   * - ``rst_core_n`` setup, 134.2 ps at SS
     - The worst path goes to the ``clk_cfg`` reset synchronizer under ``set_max_delay -ignore_clock_latency``, and the
       writer's ``clk_cfg`` arc held the clock insertion, which the parent then could not ignore
     - A setup arc to each clock that an input reaches under ``set_max_delay``, characterized under the same bound
   * - About 2 ps on every ``clk_core`` arc (``lib1`` to ``lib2``)
     - The cell pins on an input net have capacitance ranges, so the layout's early load is smaller (10.16 against
       10.77 fF on ``clk_core``)
     - Early and late capacitance ranges on every input pin
   * - Clock pin slew out of the table in ``lib1``
     - The parent's clock pin transition is 77 ps at SS, beyond the first grid's 60 ps
     - Clock pin transition indices up to 120 ps
   * - Output delay below 10 fF
     - Flat delay does not change between 1.25 and 10 fF of load, so interpolation between 5 and 11.5 fF was wrong at
       the constraints' 10 fF
     - Load indices 1.25 to 80 fF that include 10 fF

What is left after these fixes is about 2 ps at SS and 3 ps at FF on every ``clk_core`` arc, with the model's clock pin
late against the layout. The parent drives the clock pin into a lumped load with a ramp, where the layout has 8.4 fF of
wire from the pin to its first two clock buffers. A Liberty pin carries no RC, so no fix at the cause exists in the
model, and every arc carries a margin instead.

.. list-table:: Worst difference over all ports, flat slack less model slack (ps)
   :header-rows: 1

   * - Run
     - Models
     - SS
     - FF
   * - 1.0
     - ``write_timing_model``
     - -134.20
     - -80.10
   * - ``lib1``
     - Characterized, one library, no capacitance ranges, clock grid 5 to 60 ps, no margin
     - -81.23
     - not run
   * - ``lib2``
     - Early and late libraries, capacitance ranges, clock grid 10 to 120 ps, no margin
     - -5.41
     - not run
   * - ``lib3``
     - Setup arcs under ``set_max_delay`` added, margin 2.5 ps
     - +0.30
     - -0.36
   * - ``lib4``
     - Margin 3.5 ps (release 1.1)
     - +1.30
     - +0.64

``lib4`` is ``make -o final views LAYOUT=base_eco PARASITICS=build/signoff/full/parasitics NUM_CORES=4`` and ``make
views-record``, in 15.5 minutes. Its seven read-backs pass. The model is pessimistic at every port, by 0.6 to 6.9 ps,
and doc/integration.rst gives the spread for each interface and corner. The largest figures are on input hold and
output setup of ``clk_core`` interfaces, where the margin adds to the clock pin offset instead of cancelling it::

   views_readback: slacks_func_slow_model.tsv against slacks_func_slow_netlist.tsv: 584 slacks compared, the model
       reads -1.30 ps better than flat timing at most, tolerance 1.0 ps
   views_readback: slacks_func_fast_model.tsv against slacks_func_fast_netlist.tsv: 584 slacks compared, the model
       reads -0.64 ps better than flat timing at most, tolerance 1.0 ps

Not checked
-----------

* The comparison uses the driver and load of the block's constraints only (BUFx2 on every input, 10 fF on every
  output). Other drivers on the clock pins were not tried.
* The models cover the functional mode. Scan shift is timed on the netlist with the SPEF, as before.
* ``scan_en`` is held at 0 by the functional constraints, so its arcs are present but not compared.
