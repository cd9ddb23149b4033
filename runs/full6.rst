Run full6: release 1.1 from one clean ``make signoff``
======================================================

``full6`` is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``3df3249``, the release 1.1
commit, with an empty ``build/``. It started at 08:40 and reached SIGNOFF PASS at 11:52 (3 h 12 min). The views and reports took 30 minutes more, and ``make`` ended at 12:22 with
status 0. The
release run (``signoff run signoff/snowcap_mrf.toml -D layout=base_eco --release -j 8 --out build/signoff/release``)
then ran on the same build, beside the views. It ended with ``SIGNOFF PASS snowcap_mrf: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, nothing pending, and the record check passed on 21 of 21 figures against
``runs/signoff.csv``. Its mutant run drew its own set and counted the held-open ``u_exp2_gate`` as a survivor (90.0%
overall, 27 of 30, and 95.0% in control).

Release 1.1 changes no RTL and no stage that makes the layout. Between ``full5``'s commit and ``3df3249`` the flow
changed in SLVT recovery (shown to give the same database on ``full5``'s placement), in the views, in the clock report,
and in ``flow/config.mk``, which leaves the IR analysis out of the final report and names the TT Liberty for the clock
report.

Same layout as ``full5``
------------------------

The flow prints a hash of each stage's database. Every stage of ``full6`` gave ``full5``'s hash except global routing,
as between ``full4`` and ``full5``. Its log differs from ``full5``'s only in the clone's path and in run times, and from
detailed routing on the hashes are equal again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hash of the database (first 20 digits)
     - Against ``full5``
   * - ``1_synth`` to ``4_1_cts``
     - ``7080810342`` ... ``5b0bc6923e``
     - equal at every stage
   * - ``5_1_grt``
     - ``534a655d95d23f1e59ea``
     - differs (``full5``: ``4737cbfd90529d80e6be``); log equal but for paths and times
   * - ``5_2_route``, ``5_3_fillcell``, ``6_1_fill``
     - as ``full5``
     - equal

The SHA-256 of every ``base`` database from ``1_synth.odb`` to ``6_final.odb`` except ``5_1_grt.odb``, and of the
synthesized netlist, ``6_final.v`` and ``6_final.def``, equals ``full5``'s. The final database is therefore unchanged by
leaving the IR analysis out of the final report. The layout picture is the same file as ``full5_final.png``. The ECO
printed ``ECO: violations setup 0 hold 0 slew 0 clock_slew 0 scan_out 0`` and passed the layout on as ``base_eco``, and
the scan shift test printed ``SCAN FLUSH PASS``.

Sign-off
--------

``SIGNOFF PASS snowcap_mrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. With
``--record``, sign-off wrote the same 19 figures to ``runs/signoff.csv``, byte for byte, so the figures are ``full5``'s:
setup +17.99 ps at SS (TT +194.9, FF +257.1), hold +6.40 ps at FF (TT +11.7, SS +23.6), IR drop 1.675% (estimate) at
60.15 mW, wire 252,876 um, coverage 100% of lines and 98.3% of branches. The bench check now has 15 items, with
``test=negation`` among the runs, and gate-level simulation 22. The mutant run set mutant 15 (the held-open
``u_exp2_gate``) aside by rule and caught 93.3% overall and 95.0% in control, with the three other survivors of
doc/verification.rst.

Views
-----

``make views``, ``make reports`` and ``make views-record`` ran inside ``make signoff`` on ``base_eco`` and sign-off's
extraction. All seven read-backs passed, and the record was written last, after the latency and stage-balance reports,
which it lists with the other files. The Liberty models, early and late, and the constraints of both corners are byte
for byte those of run ``lib4`` (:doc:`liberty`), so the spread of model against flat timing in doc/integration.rst holds
for this build::

   views_readback: slacks_func_slow_model.tsv against slacks_func_slow_netlist.tsv: 584 slacks compared, the model
       reads -1.30 ps better than flat timing at most, tolerance 1.0 ps
   views_readback: liberty_slow PASS
   views_readback: slacks_func_fast_model.tsv against slacks_func_fast_netlist.tsv: 584 slacks compared, the model
       reads -0.64 ps better than flat timing at most, tolerance 1.0 ps
   views_readback: liberty_fast PASS

The abstract, the netlist, the latency report (59 cycles on each of 1,024 indices) and the stage-balance report equal
``full5``'s, and so do the SS and FF clock reports and both worst-path reports. The clock report now runs at TT as
well::

   Clock report: 6_final.odb, TT.spef, corner typical, func.sdc
   clock      sinks  late min     mean      max     skew  early min     mean      max     skew
   clk_core    5111     212.9    231.0    258.4     45.5     183.1    199.3    224.7     41.7
   clk_cfg      233     119.5    128.5    134.9     15.5     104.1    109.7    114.4     10.3

The final report printed ``IR drop analysis for power nets is skipped because PWR_NETS_VOLTAGES is undefined``, and
sign-off's IR figure is the only one.

Not run
-------

* ``make gate-checks`` and ``make known-misses`` are not part of ``make signoff``. They ran in CI at ``3df3249`` on a
  clean clone with an empty ``HOME``, beside this run, which passed every step in 998 s (16.6 minutes).
* ``test=jumps`` fails on this release's RTL as listed (doc/verification.rst, "Slice tag age").
