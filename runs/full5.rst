Run full5: one clean ``make signoff``, signed off, and release 1.0
==================================================================

``full5`` is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``5c052ee`` with an empty
``build/``, beside the working tree. It is the first run in which one invocation went from the RTL to the GDS, through
sign-off's extraction, the ECO, the scan shift test and sign-off of both modes, to the hand-off views and reports. It
started at 23:03 and reached SIGNOFF PASS at 02:23 (3 h 20 min); the views and reports took 23 minutes more, and
``make`` ended at 02:46 with status 0. The release run (``signoff run signoff/snowcap_mrf.toml -D layout=base_eco
--release -j 8 --out build/signoff/release``) then ran on the same build, beside the views.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 2 min 42 s
     - 63,921 cells
   * - Floorplan
     - 3 min 6 s
     - ``Outline: core 174.690 x 115.020 um, die 0 0 179.010 119.340``; 56.24% with taps; die 21,363.1 um2, aspect
       1.500
   * - Global placement
     - 11 min 27 s
     - SLVT recovery swapped 5,482 cells: 20.3% of 63,878 cells, WNS -87.5 ps on placement parasitics; SLVT recovery
       took 302 s of the stage
   * - Resizing, detailed placement
     - 5 min 52 s
     - utilization 56.30% after global placement; floorplan and scan checks pass
   * - Clock tree
     - 13 min 24 s
     - as ``full4``
   * - Global route
     - 46 min 43 s
     - no overflow; as ``full4``
   * - Detailed route
     - 61 min 53 s
     - 11,165, 1,133, 540, 31, 1, 1 and then 0 violations; peak 21.3 GB
   * - Extraction (sign-off, ``--only parasitics``)
     - about 9 min
     - SS, TT and FF SPEF
   * - ECO
     - about 2 min
     - ``ECO: violations setup 0 hold 0 slew 0 clock_slew 0 scan_out 0``, then ``ECO: nothing to repair, so the routed
       database passes on unchanged``
   * - Scan shift test
     - 3 min
     - ``scan_flush: SCAN FLUSH PASS``, all nine chains
   * - Sign-off
     - 22 min
     - ``SIGNOFF PASS snowcap_mrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

Same layout as ``full4``
------------------------

The flow prints a hash of each stage's database. Every stage of ``full5`` gave the same hash as ``full4`` except
global routing, whose log is otherwise line for line the same (every repair and timing figure equal); from detailed
routing on the hashes are equal again. The final database, DEF and netlist are byte for byte those of ``full4``'s
``base`` layout, and the layout picture is the same file. The ECO passed that layout on as ``base_eco``, so the layout
that sign-off judged is ``full4``'s, now reached by one ``make signoff``. With ``--record``, sign-off rewrote
``runs/signoff.csv`` with the same 19 figures, byte for byte.

The figures are therefore ``full4``'s: setup +17.99 ps at SS, hold +6.40 ps at FF, worst clock pin slew 31.99 ps at TT,
clock skew 59.1 ps, port skew 21.0 ps, IR drop 1.675% (estimate) at 60.15 mW, wire 252,876 um, die 21,363 um2 at
aspect 1.500, coverage 100% of lines and 98.3% of branches, mutants 90.0% overall and 95.0% in control with the same
survivors (four; the record of ``full4`` gave 93.3% in error, where its sign-off read 90.0%). The clock and
worst-path figures of :doc:`full4` hold for ``full5``: the files of ``make reports`` (clock arrivals and pins at SS
and FF, ten worst setup and hold paths, stage balance, latency) are byte for byte those built on ``full4``'s layout.

Views
-----

``make views`` ran inside ``make signoff`` on ``base_eco`` and sign-off's extraction, and all seven read-backs passed
(LEF; Liberty at SS and FF; netlist with SDC and SPEF in each mode at each corner, whose port slacks equal the block's
to 0.000 ps). The Liberty models, LEF, netlist and SDC are byte for byte those built on ``full4``'s layout, so the
excerpts and port timing of :doc:`full4_views` stand for release 1.0. The SPEF files differ by two bytes, in the
header. The latency report (1,024 indices, 59 cycles each, limit 69) and the stage balance (20 stages, 18.0 to
67.8 ps from zero slack) are in ``build/views/base_eco``; the views record there does not list them, because
``make signoff`` builds the views before the reports.

Release run
-----------

``signoff run signoff/snowcap_mrf.toml -D layout=base_eco --release -j 8 --out build/signoff/release``, in the same
clone at ``5c052ee`` and on the same build, ran from 02:25 to 02:45 beside the views and ended::

    SIGNOFF PASS snowcap_mrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared its 21 figures with ``runs/signoff.csv`` and passed. Its figures equal the sign-off step's
but for the mutant score: this run set the held-open ``u_exp2_gate`` mutant aside by rule and drew another, 93.3%
overall (the sign-off step counted it as a survivor, 90.0%); control stays at 95.0%.

After ``5c052ee``
-----------------

Two later commits touch the flow:

- SLVT recovery (``flow/vt_recover.tcl``) now estimates the parasitics of the swapped cells' nets after each batch,
  instead of every net. Run on ``full5``'s database ahead of the recovery, in a session of its own, it put every one of
  the 66,482 instances on the same master as ``full5``'s global placement, and took 104 s against 302 s. The timer's
  cached worst slack is not brought up to date by per-net estimates (it read -207.9 ps where the paths read -87.5 ps),
  so the script estimates every net once more before it reports the result. Dropping the re-estimate altogether gave
  5,202 swaps and a different result, so it was not taken.
- ``flow/eco.tcl``: a comment only.

``make ci`` (``.ci/run``) on a clean clone with an empty HOME passed in 1,204 s at ``181a179``, at lower priority
beside this run's global routing, and in 950 s (15.8 minutes) at ``2324a08`` on an otherwise idle machine: floorplan
361 s, global placement 477 s, then the placement and early checks in 98 s. The CI's SLVT recovery printed the same
figures as ``full5``'s (5,482 swaps, 12,977 SLVT, WNS -87.5 ps). Before, CI took 1,443 s at ``5c052ee``.

ECO route on ``full4``
----------------------

``full4``'s ECO, which added 5 hold buffers to reach its 8 ps margin, was stopped with its router at 290 violations
at the start of the fourth pass. It was run again during ``full5``, on ``full4``'s routed database and sign-off
extraction, from a scratch copy of ``flow/eco.tcl`` with the no-violation rule switched off and one DRC report per pass,
on 6 threads at low priority. It added the same 5 buffers and touched the same 10 nets; the router counted 294, 290,
290 and 0, in 19.7, 23.0, 6.2 and 4.5 minutes (53.5 minutes with pin access), and found no antenna violation. The
ECO's route converges; the fourth pass, where the router widens its search, clears what the first three leave. That
database was not signed off: the released layout is the unchanged one.

Not run or unchecked
--------------------

- TT clock arrivals are not reported by ``scripts/clock_report.tcl``, only sign-off's TT slew and slack.
- The flow's own final report gives an IR figure (34%) that is not sign-off's (1.675%); it is as in ``full3`` and
  ``full4`` and is not used.

.. image:: full5_final.png
