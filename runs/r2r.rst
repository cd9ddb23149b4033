Run r2r: release 2.0
====================

Run ``r2r`` is release 2.0: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit
``3afb1e1`` with an empty ``build/``. It built the block from the RTL with the loader fix, with the designed tree of
``clk_core`` (doc/spec.rst, "Clock tree": gate copies above 84 registers, no ``ICG*DC`` gates, and the branch balance
finished by the timing ECO), signed it off and built the views and reports. Its tree stage has the settings of tree
trial ``r2d`` (``tree_trials.rst``) and read the same slacks after the tree's repair (+8.81 and +13.46 ps).

Stages, on 8 threads beside other runs of 4 threads: synthesis and placement 17 minutes (01:56 to 02:13), the tree
25, global routing 35, detailed routing 48 (11,477, 978, 585, 24, 1, 1, then 0 violations), the final stage and
sign-off's extraction 11, the timing ECO with its GDS 78 (04:12 to 05:30), the scan flush and sign-off 24 (to 05:54),
then the views and reports 26.

The timing ECO found 56 of the 96 gated branches of ``clk_core`` more than 5 ps from the ungated mean at SS on
sign-off's extraction, from -11.0 to +14.2 ps. In four rounds it resized 164 clock cells and brought the gated
branches to -4.6 to +7.5 ps of the ungated mean of 238.6 ps. Five branches stayed over 5 ps (the lane's ``log2``
gate at +7.5 ps and four gate copies at +5.9 to +6.6 ps), for which no size of gate and leaves came nearer. It also split one weight-table net over the slew target with three buffers and added
2 hold buffers, and routed the 247 nets that it changed. The detailed router stopped once with DRT-1231 (a pin of the
untouched ``u_config_port.wdata_hi[2]`` flop without an access point); the ECO dropped that net's wire and routed again,
as it is written to, which took the ECO from about 40 to 78 minutes. That second route ended, after its last
optimization passes stayed at 50, with 50 violations in the router's own report (``eco_route_drc.rpt``): metal
spacing 16 on M1, 24 on M2, 1 on M3 and 1 on M5, 3 shorts on M2, each between a signal net and the output net of a tap, leaf or ungated first cell,
4 end-of-line rules on M3 and 1 cut spacing on V4. ``flow/eco.tcl`` does not judge that count, and the run went on.
Sign-off's ``routing`` check (0 violations, 0 shorts), its ``lvs`` check (0 shorts, traced from the GDS) and its
``drc`` deck in 44 windows show none of them. At the first short, (20.443, 69.264) on M2, the GDS holds only the M2
pin strap of the clock gate ``ICGx2_ASAP7_75t_R`` there, and the other net's wire runs 54 nm below it. The cause is not
found; the item was found in the log after the run, and stood in ``signoff/pending`` (``eco_route_violations``).
Read afterwards, 45 of the 50 markers were spacing markers of the tree builder's double-spacing rule on ``clk_cfg``
root nets on M1 and M2, which the router had rerouted beside the rails of the configuration port, where the deck's own
spacing was met; the three shorts each lay between a resized clock cell's pin and a wire that the ECO had kept. Commit
``aad048c`` changes both, and release run ``r2s`` (``r2s.rst``) ended its ECO route at 0 markers.

The scan flush passed (``SCAN FLUSH PASS``), and sign-off read (excerpt):

::

    N/A   lock         (no locked copy beside the clone, so nothing was compared; line abridged)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 212 s
    PASS  clocks       16 of 16 items passed, 698 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  gatesim      24 of 24 items passed, 1283 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS snowcap_mrf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked copy beside it, so its ``lock`` check had nothing to compare. ``signoff lock`` in the
project's own checkout passed after the run (0 of 97 locked files missing or changed, no pending row off the locked
list), at a later commit whose RTL, bench, tests, model and constraints equal ``3afb1e1``'s. ``signoff/pending`` is empty at ``3afb1e1``. The ``record`` check held the run's figures within 2% of
``runs/signoff.csv``, which holds run ``r2a``'s figures.

Results against release 1.2
---------------------------

The clock figures are the project's clock report on sign-off's extraction with the 5% derate, late arrivals at the
registers (``make reports``). Sign-off's own figures follow in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, ``r2r``
     - Release 1.2, ``full7``
     - Target
   * - ``clk_core`` mean late arrival, SS
     - 238.9 (219.5)
     - 320.8 (298.3)
     - 260 at most
   * - ``clk_core`` skew, SS / TT / FF
     - 24.0 / 19.0 / 16.9 (22.6)
     - 61.7 / 45.5 / 36.4 (59.1)
     - 40 / 30 / 25
   * - Worst branch against the ungated mean, SS / TT / FF
     - +7.6 / -4.7 / -6.7
     - -34.5 / -27.5 / -24.0
     - within 10
   * - SRAM clocks against the register mean, SS / TT / FF
     - +1.1 to +7.4 / +0.2 to +6.3 / -0.6 to +5.5
     - +16.8 to +24.8 at SS
     - design values 0 to 15 / 12 / 10
   * - ``clk_cfg`` mean late arrival, SS / TT / FF
     - 177.9 / 127.3 / 99.3
     - 179.3 / 128.5 / 100.4
     - within 10 of release 1.2
   * - Worst clock pin slew, SS / TT (sign-off at TT)
     - 50.0 / 35.3 (35.3)
     - 36.5 / 32.0
     - 60 at TT
   * - Hold buffers added by the flow
     - 1,937
     - 4,405
     - 2,202 at most
   * - Setup at SS / TT / FF (func)
     - +13.91 / +234.7 / +280.5
     - +17.99 / +194.9 / +257.1
     - met
   * - Hold at SS / TT / FF (func)
     - +27.1 / +18.1 / +8.49
     - +23.6 / +11.7 / +6.40
     - met
   * - Power at the workload (clock group)
     - 58.16 mW (2.86 mW)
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
   * - Wire, router violations, DRC markers
     - 255,922 um, 0, 0
     - 252,886 um, 0, 0
     -
   * - Static IR drop
     - 1.406%
     - 1.675%
     - 3% at most

Hold buffers by class (``make hold-report``): SRAM inputs 563 (835 in release 1.2), scan shift 460 (2,680), input
ports 625 (620), functional 289 (270); 1,839 of them at the tree stage, 96 at global routing and 2 in the ECO. The
clock group of the power report holds 323 clock buffers (2.60 mW) and 99 clock gates (0.26 mW).

The worst branch at SS is ``g_lane[0].u_lane/log2_clk``, 7.6 ps after the ungated mean; the ECO read -4.6 to +7.5 ps
before it routed the resized cells' nets. The SRAM clocks arrive up to 0.6 ps before the register mean at FF, against
the specification's design value of 0 to 10 ps late; this helps hold into the SRAMs and costs setup only on their
inputs. The worst clock pin slew at SS is 50.0 ps, the ECO's limit, on a lane register; sign-off judges 60 ps at TT,
where it reads 35.3 ps. Setup at SS is 6.97 ps below ``r2a``'s, and still above the flow's margin of 10 ps. Power
figures are estimates, because the SRAMs have typical views only. The sign-off margins of the flow were not changed.

The views of ``base_eco`` were built in the same run (``make views``, each Liberty and SDC view at SS and FF in a
session of its own) and read back: the LEF, the netlist in both modes at SS and FF, and the Liberty models at SS and FF
all passed, and ``make abstract-check`` found the outline (179.010 x 119.340 um) and all 297 pins equal to release
1.2's listing. Each port of each Liberty model read 3.0 to 4.1 ps more pessimistic than flat timing of the netlist.
The stage balance on the extracted layout passed, 20 of 20 lane stages between 13.9 and 74.6 ps of setup slack at SS.
The latency report on the routed netlist read 59 cycles on each of 1,024 indices at an issue interval of 26.00 cycles
(limit 69). The whole ``make signoff`` took 4 hours 24 minutes (01:56 to 06:20), about 25 minutes over the four hours
that the flow is meant to keep to; the ECO's second detailed route after DRT-1231 holds the difference.

.. figure:: r2r_final.png

   The routed layout of ``r2r`` after the ECO (``base_eco``), drawn by ``scripts/layout_picture`` in ``make eco``.

.. figure:: r2r_tree.png

   The tree of ``clk_core`` in ``r2r`` at the tree stage (``scripts/layout_picture
   build/flow/results/asap7/snowcap_mrf/base/4_1_cts.odb runs/r2r_tree.png --clock clk_core``): root and trunk in red,
   upper levels in orange, taps in magenta, first cells in blue (clock gates framed), leaves in teal.
