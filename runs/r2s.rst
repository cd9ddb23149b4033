Run r2s: release 2.0
====================

Run ``r2s`` is release 2.0: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit
``aad048c`` with an empty ``build/``. It differs from run ``r2r`` (``r2r.rst``) in two ways. The tree builder's root
nets of ``clk_cfg`` and its gated clocks take the rule ``clock_upper`` of the ``clk_core`` tree, double spacing on M4
to M7 only (doc/spec.rst, "Clock tree"). The timing ECO drops, before it routes, the wires of every net whose M1 or M2
routing guide overlaps a new, resized or moved cell; after each detailed route it reads the router's report
(``eco_route_drc.rpt``), drops the nets at any marker and routes again, and it fails (FLW-0923) on any marker left
after three routes. The tree stage read the same slacks after the tree's repair as ``r2r`` (+8.81 and +13.46 ps), and
its log names the 12 nets of the tree builder that took ``clock_upper``.

Stages, on 8 threads (beside a test of the ECO on 6 threads until 08:00, and 4 threads of sign-off checks until
08:16): synthesis and placement 21 minutes (06:59 to 07:20), the tree 27, global routing 27, detailed routing 42
(11,460, 916, 587, 30, 1, 1, then 0 violations), the final stage and sign-off's extraction 10, the timing ECO with its
GDS 47 (09:06 to 09:53), the scan flush and sign-off 27 (to 10:20), then the views and reports 25. The whole ``make
signoff`` took 3 hours 46 minutes (06:59:41 to 10:45:33).

The timing ECO found 57 of the 96 gated branches of ``clk_core`` more than 5 ps from the ungated mean at SS on
sign-off's extraction. In four rounds it resized 165 clock cells (round 4: gated offsets -4.6 to +7.5 ps about an
ungated mean of 238.7 ps), split one weight-table net over the slew target with three buffers, and added 2 hold
buffers: 166 cells new, resized or moved and 248 nets changed. It dropped the wires of 2,062 more nets whose M1 or M2
guides overlap those cells. Its one detailed route went 5,286, 243, 79, 3, 3, then 0 violations, with no pin left
without an access point (DRT-1231), and the ECO read 0 markers in the router's report (``ECO: route round 0 leaves 0
router markers``). Antenna check: 0 net and 0 pin violations.

The scan flush passed (``SCAN FLUSH PASS``), and sign-off read (excerpt):

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared; line abridged)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 270 s
    PASS  routing      6 of 6 items passed, 740 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 809 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  gatesim      24 of 24 items passed, 1258 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS snowcap_mrf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked copy beside it, so its ``lock`` check had nothing to compare. ``signoff lock`` in the
project's own checkout passed after the run, at a commit whose RTL, bench, tests, model and constraints equal
``aad048c``'s. ``signoff/pending`` is empty at ``aad048c``. The ``record`` check held the run's figures within 2% of
``runs/signoff.csv``, which holds run ``r2a``'s figures.

The ECO's new route handling was tried before the run on ``r2r``'s routed layout, with the 12 rules changed in the
database as the tree stage now sets them (variant ``t_eco``, 6 threads): it made the same changes as in ``r2r``,
dropped 2,038 more wires, and its one route went 5,459, 258, 121, 1, then 0 violations in 61 minutes, without
DRT-1231. Sign-off's ``parasitics``, ``slack``, ``clocks`` and ``routing`` checks (``--only``) passed on it, with
setup +13.67 ps at SS and hold +8.33 ps at FF against ``r2r``'s +13.91 and +8.49. The marker check was seen to fail
on ``r2r``'s own router report of 50 markers: with the route left out, the ECO's procedure dropped the 26 signal nets
at them and stopped with FLW-0927 once no wire was left to drop.

Results against release 1.2
---------------------------

The clock figures are the project's clock report on sign-off's extraction with the 5% derate, late arrivals at the
registers (``make reports``). Sign-off's own figures follow in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, ``r2s``
     - Release 1.2, ``full7``
     - Target
   * - ``clk_core`` mean late arrival, SS
     - 239.0 (219.6)
     - 320.8 (298.3)
     - 260 at most
   * - ``clk_core`` skew, SS / TT / FF
     - 24.4 / 19.3 / 17.4 (23.0)
     - 61.7 / 45.5 / 36.4 (59.1)
     - 40 / 30 / 25
   * - Worst branch against the ungated mean, SS / TT / FF
     - +7.6 / -5.0 / -7.0
     - -34.5 / -27.5 / -24.0
     - within 10
   * - SRAM clocks against the register mean, SS / TT / FF
     - +1.2 to +7.6 / +0.3 to +6.3 / -0.6 to +5.5
     - +16.8 to +24.8 at SS
     - design values 0 to 15 / 12 / 10
   * - ``clk_cfg`` mean late arrival, SS / TT / FF
     - 178.0 / 127.3 / 99.3
     - 179.3 / 128.5 / 100.4
     - within 10 of release 1.2
   * - Worst clock pin slew, SS / TT (sign-off at TT)
     - 49.3 / 35.1 (35.1)
     - 36.5 / 32.0
     - 60 at TT
   * - Hold buffers added by the flow
     - 1,937
     - 4,405
     - 2,202 at most
   * - Setup at SS / TT / FF (func)
     - +13.36 / +235.4 / +280.7
     - +17.99 / +194.9 / +257.1
     - met
   * - Hold at SS / TT / FF (func)
     - +26.8 / +17.8 / +8.26
     - +23.6 / +11.7 / +6.40
     - met
   * - Power at the workload (clock group)
     - 58.17 mW (2.87 mW)
     - 60.15 mW (4.75 mW)
     - below 60.15 mW
   * - SLVT share
     - 22.8%
     - 21.6%
     - 25% at most
   * - Cells placed, utilization
     - 67,041, 57.9%
     - 70,038, 59.2%
     -
   * - Wire, router violations (sign-off / the ECO's router), DRC markers
     - 255,834 um, 0 / 0, 0
     - 252,886 um, 0, 0
     -
   * - Static IR drop
     - 1.406%
     - 1.675%
     - 3% at most

Hold buffers by class (``make hold-report``): SRAM inputs 563 (835 in release 1.2), scan shift 460 (2,680), input
ports 625 (620), functional 289 (270); 1,839 of them at the tree stage, 96 at global routing and 2 in the ECO. The
clock group of the power report holds 323 clock buffers (2.61 mW) and 99 clock gates (0.26 mW).

The worst branch at SS is ``clock_gate_clone_51``, 7.6 ps after the ungated mean; at TT and FF it is the address gate
of slice SRAM 1, 5.0 and 7.0 ps before it. The SRAM clocks arrive up to 0.6 ps before the register mean at FF,
against the specification's design value of 0 to 10 ps late; this helps hold into the SRAMs and costs setup only on
their inputs. The worst clock pin slew at SS is 49.3 ps, under the ECO's limit of 50; sign-off judges 60 ps at TT,
where it reads 35.1 ps. Setup at SS is 0.55 ps below ``r2r``'s and hold at FF 0.23 ps, both above the flow's margins
of 10 and 8 ps. Power figures are estimates, because the SRAMs have typical views only. The sign-off margins of the
flow were not changed.

The views of ``base_eco`` were built in the same run (``make views``, each Liberty and SDC view at SS and FF in a
session of its own) and read back: the LEF, the netlist in both modes at SS and FF, and the Liberty models at SS and FF
all passed, and ``make abstract-check`` found the outline (179.010 x 119.340 um) and all 297 pins equal to release
1.2's listing. Each port of each Liberty model read 3.0 to 4.1 ps more pessimistic than flat timing. The stage
balance on the extracted layout passed, 20 of 20 lane stages between 13.4 and 74.7 ps of setup slack at SS. The
latency report on the routed netlist read 59 cycles on each of 1,024 indices at an issue interval of 26.00 cycles
(limit 69).

.. figure:: r2s_final.png

   The routed layout of ``r2s`` after the ECO (``base_eco``), drawn by ``scripts/layout_picture`` in ``make eco``.

.. figure:: r2s_tree.png

   The tree of ``clk_core`` in ``r2s`` at the tree stage (``scripts/layout_picture
   build/flow/results/asap7/snowcap_mrf/base/4_1_cts.odb runs/r2s_tree.png --clock clk_core``): root and trunk in red,
   upper levels in orange, taps in magenta, first cells in blue (clock gates framed), leaves in teal.
