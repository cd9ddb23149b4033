Run full7: release 1.2 from one clean ``make signoff``
======================================================

``full7`` is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a fresh clone of ``2c4ca40``, the release 1.2
commit, with an empty ``build/``. It started at 15:07 and built release 1.1's layout (``base_eco``) by 17:25. Its
sign-off as ``snowcap_mrf`` at the release bars ran from 17:25 to 17:46 and ended with ``SIGNOFF PASS snowcap_mrf: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Beside it, ``make slice-tag`` made the ECO's layout
from 17:25 to 17:44, the scan shift test passed on it, and its sign-off as ``snowcap_mrf_slice_tag`` at the release
bars ran from 17:47 to 18:14 and ended with ``SIGNOFF PASS snowcap_mrf_slice_tag: 30 passed; not applicable:
antenna, rebuilt, levels, faults``. The views and reports of the ``slice_tag`` layout followed, and ``make`` ended at 18:32 with status
0, 3 h 25 min after the start.

Both sign-offs ran with ``--release``, so nothing may be open in either, and their record checks compared every figure
with ``runs/signoff.csv``: 21 of 21 for ``snowcap_mrf`` (recorded by ``full6``) and 21 of 21 for
``snowcap_mrf_slice_tag`` (recorded by the trial ECO ``eco4``).

Release 1.1's layout rebuilt unchanged
--------------------------------------

Every stage's database has ``full6``'s hash except global routing, as between ``full5`` and ``full6``. The global
routing log differs from ``full6``'s only in the clone's path and in run times, and from detailed routing on the
hashes are equal again. The router counted 11,165, 1,133, 540 and 31 violations in its first four passes, as in
``full5`` and ``full6``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hash of the database (first 20 digits)
     - Against ``full6``
   * - ``1_synth``, ``2_1_floorplan`` to ``3_5_place_dp``, ``4_1_cts``
     - ``70808103427c510fe22a`` ... ``5b0bc6923ed453bd7c3c``
     - equal at every stage
   * - ``5_1_grt``
     - ``71b7e694bb1b2944867c``
     - differs (``full6``: ``534a655d95d23f1e59ea``); log equal but for paths and times
   * - ``5_2_route``, ``5_3_fillcell``, ``6_1_fill``
     - ``279efad7429d4e66afb5``, ``0765f025e0e01be84e6e``, ``0765f025e0e01be84e6e``
     - equal

The SHA-256 of the synthesized netlist and of every base database but ``5_1_grt.odb`` equal ``full6``'s, and so do
``6_final.odb``, ``6_final.def`` and ``6_final.v`` of ``base`` and ``base_eco``. The timing ECO printed ``ECO:
violations setup 0 hold 0 slew 0 clock_slew 0 scan_out 0`` and passed the layout on unchanged.

The ECO's layout
----------------

``make slice-tag`` repeated the trial ECO ``eco4`` step for step (``runs/eco_slice_tag.rst``): the same four gates on
the same sites, the same timing at the new endpoints on placement estimates, the same two held nets named in the first
route round (``tag_valid[0]`` and ``u_slice_buffer.g_ram[0].u_sram/net13652``), 0 violations in the second and 14
wires copied. Its ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are byte for byte ``eco4``'s. The patched copy's
synthesis has ``eco4``'s hash (``9d334047188109e72379``).

Its sign-off measured the figures of ``eco4``, which ``runs/eco_slice_tag.rst`` compares with release 1.1: setup
+17.987, +194.854 and +257.086 ps at SS, TT and FF, hold +23.625, +11.716 and +6.399 ps, 60.150 mW, 1.675% of IR drop
(estimate), 0 DRC violations (21,048 stock markers), 252,886 um of wire, and ``cells_added`` 4, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 14. Its mutant draw caught 28 of 30 (93.3%) and 19 of 20
(95.0%) with the same three survivors as release 1.1, and set the held-open exp2 gate aside by rule. One note is new:
the patched copy's ``design.json`` names ``build/eco/slice_tag/constraints/func.sdc`` for the flow, a copy of
``constraints/func.sdc`` that the main mode does not list.

Views and reports
-----------------

``make views reports views-record LAYOUT=slice_tag PARASITICS=build/signoff/slice_tag/parasitics`` ran inside
``make signoff`` on sign-off's extraction of the ECO's layout, and all seven read-backs passed. The Liberty models read
no better than flat timing at any port: at most 1.30 ps worse at SS and 0.64 ps worse at FF over 584 slacks each, as
for release 1.1. Against ``full6``'s views of release 1.1:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1
   * - Abstract LEF
     - byte for byte the same
   * - Liberty, late and early, SS and FF
     - 60 table rows differ in each, on the arcs of ``sl_valid``, ``sl_ready``, ``vi_valid`` and ``vi_ready``, by at most
       0.0068 ps at SS and 0.0023 ps at FF
   * - Constraints of the functional mode, SS and FF
     - byte for byte the same
   * - Constraints of scan shift
     - port delays of 215 ports differ by at most 0.0034 ps at SS; at FF two derate lines of the weight SRAM stand in
       another order
   * - Latency report
     - the same: 59 cycles on each of 1,024 indices (``LATENCY REPORT PASS``)
   * - Stage balance
     - the same: 20 of 20 stages, 18.0 to 67.8 ps from zero slack

The small Liberty and constraint differences come from the two held nets that the ECO routed again near the loader,
whose coupling reaches the paths of the slice and voxel handshakes.

Not run
-------

- The clock-gate checks, the four-state check and the trace comparison of the patched copy are not part of ``make
  signoff``. ``make eco-test known-misses NUM_CORES=4`` on a clean clone of ``2c4ca40`` passed them all in 5.6
  minutes, with ``test=jumps`` failing on the frozen RTL as listed.
- SRAM figures are estimates, as for every release.
