Run r21: release 2.1
====================

Run ``r21`` is release 2.1: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit
``1bea7f0`` with an empty ``build/``. From one synthesis it built release 2.0 (``FLOW_VARIANT=base``, 8 threads) and the
compact derivative (``FLOW_VARIANT=compact``, ``COMPACT_CORES`` at its default of 7 threads) side by side, each through
its layout, sign-off's extraction, the timing ECO, the scan flush, sign-off with ``--release``, and its views and
reports, with a log of each in ``build/logs``.

Stages
------

Both layouts started at 17:24:05, after synthesis (17:21:47 to 17:24:05). Times are the ends of each stage, read from
the flow's logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 (``base``, 8 threads)
     - Compact derivative (``compact``, 7 threads)
   * - Floorplan, placement and its checks
     - 17:39:14 (15 minutes)
     - 17:39:15 (15 minutes)
   * - The tree with its repair
     - 18:01:56 (23)
     - 18:00:05 (21)
   * - Global routing with its repair
     - 18:26:46 (25)
     - 18:23:18 (23)
   * - Detailed routing
     - 19:09:58 (43): 11,460, 916, 587, 30, 1, 1, then 0 violations
     - 19:11:27 (48): 12,093, 1,164, 723, 25, then 0 violations
   * - Fill, final report, sign-off's extraction
     - 19:17:51 (8)
     - 19:19:18 (8)
   * - Timing ECO with its GDS
     - 20:13:52 (56)
     - 20:16:59 (58)
   * - Scan flush and sign-off
     - 20:37:34 (24)
     - 20:38:47 (22)
   * - Views and reports
     - 21:04:52 (27)
     - 21:06:04 (27)

Global routing ended with no overflow in either configuration (release 2.0 at 15.7% usage, the derivative at 18.5%).
The whole ``make signoff`` took 3 hours 44 minutes (17:21:47 to 21:06:04), within the four and a half hours that the
plan allows; release 2.0 alone took 3 hours 46 minutes in ``r2s``.
Memory, sampled every 30 s: the two detailed routes held up to 39.3 GB of the machine's 47 GB together, and the two
ECO routes, which overlapped too, up to 43.8 GB, with 4.5 GB left free; nothing was stopped or swapped.

The ECOs made the same changes as in the runs before: release 2.0's resized 165 clock cells, split one weight-table net
with 3 buffers, and routed 248 changed nets and 2,062 more (5,286, 243, 79, 3, 3, then 0 violations); the derivative's
resized 109 clock cells, split three nets with 19 buffers, and routed 314 changed nets and 1,904 more (5,381, 234, 75,
6, 6, then 0 violations). Each read 0 markers in its router's report (``ECO: route round 0 leaves 0 router markers``).
Both scan flushes passed (``SCAN FLUSH PASS``).

Sign-off
--------

Sign-off read (last lines of each log):

::

    SIGNOFF PASS snowcap_mrf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snowcap_mrf_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both reports carry ``"release": true`` and list nothing as not run. ``signoff/pending`` is empty at ``1bea7f0``. The
clone has no locked copy beside it, so its ``lock`` check had nothing to compare (as in ``r2s``); ``signoff lock`` in
the project's checkout passed before the run, with the same locked files. The ``record`` check held release 2.0's
figures to run ``r2a``'s rows of ``runs/signoff.csv`` and the derivative's to run ``compact_c2``'s, each within 2% (21
of 21 items each). The derivative's goals passed 8 of 8 and release 2.0's 14 of 14.

Comparison with the runs before
-------------------------------

Release 2.0's build of ``r2s`` was at hand, and the compact derivative's development build of ``compact_c2``, so the
layouts themselves were compared (MD5 of each file):

.. list-table::
   :header-rows: 1

   * - Files
     - ``r21`` against ``r2s`` (release 2.0)
     - ``r21`` against ``compact_c2`` (derivative)
   * - Every stage database from synthesis to the tree (``1_synth.odb`` to ``4_cts.odb``, 14 files)
     - equal
     - equal
   * - Global-routing database (``5_1_grt.odb``)
     - different (28 bytes shorter; not examined), and the detailed-routing database written from it is equal
     - different, as is each later database (see below)
   * - Detailed-routing, fill and final databases (``5_2_route.odb`` to ``6_final.odb``)
     - equal
     - different
   * - Routed layout: ``6_final.def`` and ``6_final.v``
     - equal
     - equal
   * - ECO layout (``base_eco``, ``compact_eco``): ``6_final.def`` and ``6_final.v``
     - equal
     - equal
   * - ``6_final.odb`` of the ECO layout
     - equal
     - different
   * - ``6_final.gds``
     - same size; of 8,383,432 records only the time stamps differ (1 ``BGNLIB``, 205 ``BGNSTR``)
     - not compared record by record
   * - Sign-off's figures (``report.json``)
     - 98 of 100 equal; the mutant score (93.3% against 90.0%) and the RTL run time differ
     - 99 of 100 equal; the RTL run time differs
   * - Clock reports at SS, TT and FF, hold-buffer report
     - equal (byte for byte)
     - equal (byte for byte)

The derivative's databases from global routing on differ from ``compact_c2``'s while the DEF and netlist written from
them are equal; what differs inside them was not examined (the variant's name, ``compact`` against ``compact_c2``, is
one candidate).

The mutant run drew the same 52 mutants in both configurations as in ``r2s`` and ``compact_c2``, with the same
survivors (numbers 25, 30 and 97) and number 3 equivalent; it set the held-open ``u_exp2_gate`` (number 15) aside by
rule, as ``compact_c2`` and ``r2r`` did, where ``r2s`` counted it as a survivor: 28 of 30 (93.3%) and 19 of 20 (95.0%).

Release 2.0's layout therefore comes out as ``r2s``'s, and every figure of ``r2s.rst`` and of the README's release 2.0
table holds for ``r21``. The derivative's layout comes out as ``compact_c2``'s, so the figures of ``compact_c2.rst``
hold for ``r21``; that run's layout came from a trial variant and a target finished by hand, and ``r21`` shows that
the variant ``compact`` gives it from an empty ``build/``.

Results of the compact derivative
---------------------------------

Sign-off's figures and ``make reports`` of ``compact_eco``, with release 2.0's of ``base_eco`` in the same run beside
them (equal to ``r2s``'s). Times in ps; clock figures are the project's clock report on sign-off's extraction with the
5% derate, sign-off's own in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
     - Release 2.0
     - Target
   * - Die, aspect
     - 166.104 x 110.700 um, 18,387.7 um2, 1.5005
     - 179.010 x 119.340 um, 21,363.1 um2, 1.500
     - 18,500 um2 at most, 1.49 to 1.51
   * - Starting utilization, free-row density at floorplan / placed / routed
     - 64.99%, 64.6% / 65.0% / 67.6%
     - 55.67%, 52.5% / 52.8% / 55.0%
     - 65% within one point
   * - Setup at SS / TT / FF (func)
     - +15.48 / +204.6 / +260.6
     - +13.36 / +235.4 / +280.7
     - met, flow margins 10, 15, 25 and 8 unchanged
   * - Hold at SS / TT / FF (func)
     - +29.1 / +16.6 / +8.65
     - +26.8 / +17.8 / +8.26
     - met
   * - ``clk_core`` mean late arrival, SS
     - 239.3 (220.1)
     - 239.0 (219.6)
     - 260 at most
   * - ``clk_core`` skew, SS / TT / FF
     - 27.2 / 20.9 / 19.4 (25.9)
     - 24.4 / 19.3 / 17.4 (23.0)
     - 40 / 30 / 25
   * - Worst branch against the ungated mean, SS / TT / FF
     - -5.9 to +7.4 / -3.9 to +5.6 / -5.6 to +4.9
     - +7.6 / -5.0 / -7.0
     - within 10
   * - SRAM clocks against the register mean, SS
     - -2.7 to +11.4
     - +1.2 to +7.6
     - design value 0 to 15
   * - ``clk_cfg`` mean late arrival, SS / TT / FF
     - 181.4 / 130.3 / 102.3
     - 178.0 / 127.3 / 99.3
     - the derivative's own
   * - Hold buffers added by the flow (SRAM, scan, ports, functional)
     - 2,063 (598, 499, 725, 241)
     - 1,937 (563, 460, 625, 289)
     - 2,202 at most
   * - Power at the workload (clock group)
     - 58.165 mW (2.875 mW)
     - 58.17 mW (2.87 mW)
     - 58.17 mW at most
   * - SLVT share
     - 22.4% of 67,138 cells
     - 22.8% of 67,041
     - 25% at most
   * - Static IR drop
     - 1.555% (estimate)
     - 1.406% (estimate)
     - 3% at most
   * - Wire, router violations (sign-off / ECO router), DRC markers
     - 254,726 um, 0 / 0, 0
     - 255,834 um, 0 / 0, 0
     - clean
   * - Latency, issue interval, stage balance
     - 59 cycles on each of 1,024 indices, 26.00, 20 of 20 stages at 15.5 to 73.7 ps
     - 59, 26.00, 20 of 20 at 13.4 to 74.7 ps
     - 69 at most, 26, within 177.8 ps

Every target of the derivative is met. The SRAM clock of slice SRAM 3 arrives 2.7 ps before the register mean at SS,
outside the specification's design value of 0 to 15 ps late; it helps hold into that SRAM and costs setup only on its
inputs, which pass. The power is 0.005 mW under its bar and rests on typical SRAM views, so it is an estimate, like
the IR drop.

Views
-----

Both sets of views were built in the run (``make views``, each Liberty and SDC view at SS and FF in a session of its
own) and read back, 7 of 7 each: the LEF, the netlist in both modes at SS and FF, and the Liberty models at SS and FF.
Each is equal to the run before it: the LEF, Liberty models, SDC, netlist, stage-balance report and latency report of
``base_eco`` equal ``r2s``'s and those of ``compact_eco`` equal ``compact_c2``'s (MD5); the SPEF differ only in their
``*DATE`` line, and the derivative's pin listing only in the path named in its header. Each port of each Liberty model
read 3.0 to 4.1 ps (release 2.0) and 2.9 to 4.2 ps (derivative) more pessimistic than flat timing. ``make
abstract-check`` found release 2.0's outline and all 297 pins equal to release 1.2's listing, and the derivative's
outline and pins equal to its own listing (``tests/cases/abstract_compact_2_1.txt``), with the names, directions,
layers, sides and order of release 1.2's (295 signal and 2 supply pins). The latency report read 59 cycles on each of
1,024 indices at an issue interval of 26.00 cycles in both.

.. figure:: compact_c2_final.png

   The derivative's routed layout after the ECO (``compact_eco``), drawn by ``scripts/layout_picture`` in ``make eco``
   of ``r21``. The picture is byte for byte the one that ``compact_c2`` drew and that is committed under that name, as
   ``r21``'s picture of ``base_eco`` is ``r2s_final.png``.
