Run full2_eco: the scripted ECO on full2's routed database
==========================================================

``full2_eco`` is ``make -o final eco ECO_VARIANT=base_eco2 NUM_CORES=7`` in the checkout of ``full2`` at commit
``3e0cab4``, on ``full2``'s ``6_final.odb``. The variant name ``base_eco2`` only keeps it apart from a first ECO of the
same database that was stopped (hold repair alone, on the old grid). It answers ``full2``'s two misses:

- Hold: ``repair_timing`` to an 8 ps margin on the flow's extracted SPEF at SS and FF.
- IR drop: ``flow/pdn.tcl`` now puts the M7, M8 and M9 pairs 10.8 um apart. The ECO removes the grid
  (``pdngen -ripup``) and builds it again from that file, before every signal is routed again.

A first attempt at ``a26ecc5`` stopped at the end of incremental global routing::

    ECO: 69946 cells locked, 143 cells new, resized or moved
    ECO: 286 nets touched
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report folder did not exist, so the congestion was not written down. ``3e0cab4`` lets global routing end with
the congestion (``-allow_congestion``) and leaves it to the detailed router, which routes every signal again.

The second attempt ran through (73 minutes on 7 threads): 5 hold buffers, the grid rebuilt with 16 M7, M8 and M9
pairs a net where there had been 8 (M8: 11 for 6), global routing ending with a warning (GRT-0115), and the detailed
router at 11,131, 1,137, 573, 23, 1, 1 and 0 violations. Then ``make -o eco signoff-eco NUM_CORES=14
ECO_VARIANT=base_eco2 SIGNOFF_FLAGS=--record`` ran the shift test (pass), the stage balance (pass) and the whole
sign-off run, whose figures are now in ``runs/signoff.csv``.

Sign-off: ``SIGNOFF FAIL``, 26 checks passed, one failed:

- IR drop 1.40% (limit 3%; estimate, typical SRAM views), from 3.39% in ``full2``; power 60.1 mW.
- setup +21.31 ps at SS (TT +188, FF +253), DRC 0, router 0, 252,856 um of wire (473 um on M7), 70,089 cells,
  utilization 59.27%. electrical, lvs, equiv, rtl, gatesim and every other check pass.
- hold still misses on the same single endpoint::

      fail hold/func/FF: -0.000744 ns (at least 0), scan_in[0] to u_slice_loader/write_data[2]$_DFF_P_/SI; 1 of 11006 endpoints miss

  The ECO's own timing, on the flow's SDC, read +0.37 ps for the worst hold path and placed its 5 hold buffers
  elsewhere. The cause was found afterwards and is in :doc:`full2_eco2`: the constraints agree; the flow's hold repair
  left that port path under its margin, and routing took the rest.

The lock check was N/A in that clone, as in ``full2``.

.. image:: full2_eco.png

