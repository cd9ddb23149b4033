Run r22s: the release run of release 2.2
========================================

Run ``r22s`` is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``2d5102f`` with an
empty ``build/``, in a folder where sign-off's ``lock`` check finds the locked files to compare. From one synthesis it
built release 2.0 (``base``, 8 threads) and the compact derivative (``compact``, 7 threads) side by side, each through
its layout, sign-off's extraction, the timing ECO, the scan flush, sign-off with ``--release``, and its views and
reports. Nothing was changed in the clone or run by hand. The command ended with exit status 0:

::

    signoff: release 2.0 and the compact derivative started at 17:21:01
    signoff: ended at 19:12:24, release 2.0 exit 0, compact derivative exit 0

The whole command, synthesis included, took 1 hour 52 minutes 37 seconds (``/usr/bin/time``: 888% CPU). Memory,
sampled every 30 s, peaked at 42.5 GB of the machine's 47 GB at 18:30:30, while both timing ECOs ran.

Stages
------

Times are the ends of each stage, read from the databases and reports. Synthesis ran from 17:19:50 to 17:21:00.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 (``base``, 8 threads)
     - Compact derivative (``compact``, 7 threads)
   * - Floorplan, placement and its checks
     - 17:28:21 (7 minutes)
     - 17:28:22 (7)
   * - The tree with its repair
     - 17:36:33 (8)
     - 17:36:56 (9)
   * - Global routing with its repair
     - 17:48:17 (12): no overflow, 15.58% usage
     - 17:47:28 (11): no overflow, 18.46% usage
   * - Detailed routing
     - 18:08:44 (20): 10,729, 1,215, 626, 28, then 0 violations
     - 18:11:33 (24): 12,039, 1,205, 598, 22, 1, 1, then 0 violations
   * - Fill, final report, sign-off's extraction
     - 18:12:54 (4)
     - 18:15:40 (4)
   * - Timing ECO with its GDS
     - 18:33:01 (20)
     - 18:46:14 (31)
   * - Scan flush and sign-off
     - 18:46:56 (14)
     - 18:59:18 (13)
   * - Views and reports
     - 18:59:55 (13)
     - 19:12:24 (13)

Release 2.0's ECO (``ECO_ROUTE=touched``) read no setup, hold or slew violation on sign-off's extraction and 34 clock
branches more than 5 ps from the ungated mean. It resized 90 clock cells, which put every gated branch within -4.7 to
+4.9 ps of the ungated mean of 237.4 ps at SS, and routed the 137 changed nets and 1,104 more whose M1 or M2 guides
overlap the 91 changed cells (2,917, 154, 57, 4, 4, then 0 violations).

The derivative's ECO (``ECO_ROUTE=all``) read the ungated mean of 239.9 ps. It resized 120 clock cells, which put every
gated branch within -4.6 to +6.0 ps of that mean at SS, read sign-off's extraction again after the grid was rebuilt,
and routed all 65,781 signal nets again (12,088, 1,193, 725, 30, then 0 violations).

Both ECOs ended at ``ECO: route round 0 leaves 0 router markers``. The scan flush passed on both layouts (``SCAN
FLUSH PASS``, 5,345 flops in 9 chains).

Sign-off
--------

::

    SIGNOFF PASS snowcap_mrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snowcap_mrf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report carries ``"release": true`` and lists nothing as not run. The ``lock`` check passed 3 of 3 items in both.
The ``record`` check held both configurations' figures within 2% of ``runs/signoff.csv`` (21 of 21 items). The goals
passed 14 of 14 (release 2.0) and 8 of 8 (the derivative).

In both configurations the following passed: ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``rtl`` 7 of 7 and ``equiv``
6 of 6. Coverage was 100% of lines and 98.3% of branches, and mutants 90.0% (27 of 30) and 95.0% (19 of 20), with
numbers 15, 25, 30 and 97 surviving.

The same as run r22
-------------------

Run ``r22`` built the same RTL, constraints and flow at ``f5eec35``. Between that commit and ``2d5102f``, only the
sign-off configuration's crossing entry, the ECO script's all-signal branch, the derivative's ECO route mode, the
views' read-back of the shift SDC, the reset and scan bench with its Makefile targets, the tests' cases, the run
records and the documents changed; the RTL, the constraints and every flow stage before the ECO did not. Run
``r22s`` gave:

- the same five synthesis, floorplan and placement files, byte for byte (``tests/cases/release_2_2.md5``, written
  again from this run by ``scripts/build_hashes``);
- the same detailed-routing and ECO router counts;
- the same sign-off figures of both configurations, but for the RTL simulation's run time;
- the same views: the netlists, the LEF, the Liberty models and the views' check tables are identical files; the
  GDS files differ only in the date fields of their library and structure records, the SPEF files only in their date
  line, and three view SDCs hold the same lines with two SRAM derates in another order; the views record is
  identical but for its times;
- the same reports: clock reports, hold buffers, power groups, worst paths, stage balance and latency, each an
  identical file;
- the same layout pictures.

Run ``r22``'s record of release 2.0, and of the derivative's third ECO with its sign-off and views, therefore
describes the layouts of this run too. The README's and doc/integration.rst's tables of release 2.2 are taken from
this run.

.. list-table:: Release 2.2 in run ``r22s``; times in ps, clock figures from the project's clock report on sign-off's extraction (sign-off's own in brackets)
   :header-rows: 1

   * - Figure
     - Release 2.0 (``base_eco``)
     - Compact derivative (``compact_eco``)
     - Target
   * - Cells at synthesis, placed
     - 64,034, 67,330
     - 64,034, 67,212
     - about 50,000
   * - Setup at SS / TT / FF (func)
     - +13.98 / +225.9 / +276.3
     - +6.47 / +234.0 / +281.8
     - met
   * - Hold at SS / TT / FF
     - +30.9 / +19.0 / +8.14
     - +29.7 / +17.3 / +8.41
     - met
   * - Setup in the shift mode at SS
     - +5,093.6
     - +4,987.9
     - met
   * - ``clk_core`` mean late arrival at SS, skew at SS / TT / FF
     - 237.6 (218.2), 28.7 / 20.0 / 15.8 (24.8)
     - 240.7 (221.2), 22.5 / 17.4 / 16.7 (20.5)
     - 260; 40 / 30 / 25
   * - Clock pin slew at TT, port skew (sign-off)
     - 35.7, 12.6
     - 38.1, 10.8
     - 60 at most
   * - Hold buffers (SRAM, scan, ports, functional)
     - 1,894 (593, 485, 608, 208)
     - 1,970 (657, 491, 652, 170)
     - 2,202 at most
   * - Power at the workload (clock group)
     - 58.224 mW (2.926 mW)
     - 58.167 mW (2.894 mW)
     - 60.15 and 58.17 mW at most (estimates)
   * - Static IR drop
     - 1.909% (estimate)
     - 1.541% (estimate)
     - 3% at most
   * - Wire, router violations (sign-off / ECO router), DRC markers
     - 253,944 um, 0 / 0, 0
     - 253,811 um, 0 / 0, 0
     - clean
   * - Views
     - 7 of 7 read back; Liberty 2.6 to 4.4 more pessimistic than flat; abstract equal to release 1.2's listing
     - 7 of 7; 1.1 to 6.4; abstract equal to its own listing
     - built and read back

``make signoff`` of both configurations took 1 hour 53 minutes, within the target of about four and a half
hours on the machine's 15 cores.
