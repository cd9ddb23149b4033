Run eco_slice_tag: the functional ECO on release 1.1's layout
=============================================================

The ECO ``slice_tag`` clears the valid bit of every slice buffer that the free test marks free (see the specification,
"Slice window"). It is made on release 1.1's routed and repaired layout, the flow variant ``base_eco`` of run ``full6``,
which the trials read from a copy of ``full6``'s build. Four trials were needed to route the changed nets without
disturbing the rest of the block. The fourth (``eco4``) is the method of ``make slice-tag``, and its layout signed off
(``signoff run signoff/snowcap_mrf_slice_tag.toml -j 8 --record`` at ``ad5d0b4``, ``SIGNOFF PASS snowcap_mrf_slice_tag:
29 passed``). Its router figures set the bound on rerouted nets in the ECO's configuration.

The edit
--------

``flow/eco_slice_tag.tcl`` finds the loader's flops by name and master (``u_slice_loader/tag_valid[0..3]`` and
``free[0..3]``, all ``SDFHx1_ASAP7_75t_L``) and puts an ``AND2x2_ASAP7_75t_R`` in front of each tag-valid data pin. Its
inputs are the old next-state net and the free flop's ``QN``, so the flop takes ``next & ~free``, which is the patched
RTL's next state. Each gate goes on filler sites, at least one site clear of any logic cell on either side, at the least
total distance to its three pins within 5 um:

.. code-block:: text

   ECO: filler FILLER_176_322 (DECAPx4_ASAP7_75t_R) removed under eco_tag_clear_0
   ECO: eco_tag_clear_0 placed at (19.710, 49.680) in ROW_176_1, 2.07 um of pin distance
   ECO: eco_tag_clear_1 placed at (19.332, 46.710) in ROW_165, 2.96 um of pin distance
   ECO: eco_tag_clear_2 placed at (21.708, 48.330) in ROW_171_1, 3.23 um of pin distance
   ECO: eco_tag_clear_3 placed at (20.898, 50.220) in ROW_178_1, 3.52 um of pin distance
   [INFO DPL-0001] Placed 15 filler instances.

Four fillers (two ``DECAPx4``, two ``DECAPx10``) were taken out and the gaps filled again with 15 fillers. On placement
estimates the four new endpoints keep at least 333.8 ps of setup slack at SS and 31.4 ps of hold slack at FF, so no
repair was made. The pin-access check found access points on all 113 signal pins of the gates and the cells beside them.

.. image:: slice_tag_region.png
   :alt: The loader's flops (orange) and the four new gates (red) among fill cells (light grey)

The picture shows the region of the loader's flops, 10 x 6.7 um, from ``make slice-tag-picture``.

Routing the changed nets
------------------------

The edit changes 12 nets: the four new gate outputs, the four old next-state nets and the four ``free`` ``QN`` nets,
whose wires are dropped.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router set-up
     - Outcome
   * - ``eco1``
     - ``detailed_route`` on the ECO's database, every other net with its wire
     - stopped after the first pass (15 min): 11,183 violations over the whole block, wire 254,930 um and 620,134 vias
       against 252,876 um and 600,928 in release 1.1
   * - ``eco2``
     - every other net made a special net with its shapes, in the database read from ``.odb``
     - 2 to 5 violations left for 18 passes, shorts on M2 between two changed nets and the held ``u_issue/_0743_`` and
       ``_0121_`` at a gate's pins; stopped. A shorter run crashed at the router's end in
       ``dbITerm::setAccessPoint`` (signal 11)
   * - ``eco3``
     - the held design written as DEF and read into a fresh session; nets with M1, V1 or M2 metal over a gate released
     - 0 violations, but 18 nets released and 30 rerouted
   * - ``eco4``
     - as ``eco3``, releasing only the held nets that the router names in its violations, in rounds
     - round 1: 18, 2, 5, 5, 2, 2, 2, 2 violations in 8 passes, 2 shorts on M2 naming ``tag_valid[0]`` and
       ``u_slice_buffer.g_ram[0].u_sram/net13652``; round 2 with those two released: 15, then 0

In ``eco1`` the router took up every net of the block again. Its first pass reported metal spacing, end-of-line and
short violations on M2 and M3 everywhere, as the ECO of run ``full4`` did at a smaller scale, so the router was kept
from every net that the edit does not change. In ``eco2`` the held metal blocked the gates' pins on M2, and held metal
cannot move. ``eco4`` lets the router move exactly the held nets that it cannot route around. Each round holds 70,030
nets as 1.15 million special shapes (``flow/eco_hold_nets.py``, with the 107,133 wire patches read from the database's
DEF), routes in about 1.5 minutes, and ``flow/eco_splice_nets.py`` copies the 14 routed wires back into the ECO's
database entry by entry. The other nets keep their wires untouched. The edit took 5.3 minutes (4.6 of them in pin
access), the two rounds 3.9 minutes, and the final report and GDS 4.0 minutes.

Frozen figures and targets
--------------------------

Sign-off's ``frozen`` check compared ``eco4``'s layout with release 1.1's ``base_eco`` database, with ports, pins, pin
order, outline, clock tree and placement kept and no exception, and passed 6 of 6 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco4``
     - Target
   * - ``cells_added``
     - 4
     - 4
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - 14
     - at most 14

Before and after
----------------

Release 1.1 is sign-off of ``full6``; the ECO is sign-off of ``eco4``, both with sign-off's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``full6``)
     - ECO (``eco4``)
   * - Setup slack at SS, TT, FF (ps)
     - +17.987, +194.855, +257.087
     - +17.987, +194.854, +257.086
   * - Hold slack at SS, TT, FF (ps)
     - +23.625, +11.716, +6.399
     - +23.625, +11.716, +6.399
   * - Power (mW)
     - 60.150
     - 60.150
   * - Static IR drop (estimate)
     - 1.675%
     - 1.675%
   * - DRC violations (stock markers)
     - 0 (21,048)
     - 0 (21,048)
   * - Router violations
     - 0
     - 0
   * - Wire length, vias
     - 252,876 um, 600,928
     - 252,886 um, 600,984
   * - Placed cells, utilization
     - 70,034, 59.24%
     - 70,038, 59.25%
   * - Synthesized cells (``files.synth``)
     - 63,921
     - 63,503, the patched copy synthesized again

The worst paths lie elsewhere in the block, so the slacks are those of release 1.1 to 0.001 ps. Every other check passed
as for the release, with the bench, coverage (100% of lines, 98.3% of branches), mutants (93.3% and 95.0%, the same
three survivors) and the netlist runs on the patched copy, ``test=jumps`` included. The scan shift test flushed all
nine chains of the ``slice_tag`` layout (``make scan-flush LAYOUT=slice_tag``).

Not run or not checked
----------------------

- ``eco4`` ran the ECO's stages from a scratch script with the same settings as ``make slice-tag``. The target itself
  first runs in the release run of 1.2.
- SRAM figures are estimates, as for release 1.1: the SRAM views are typical only.
- The two released nets were routed again whole, not only near the gates.
