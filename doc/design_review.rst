Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A
second round of cases followed on the slice window, the configuration crossing and the DMA rules. Each row gives the
failing case, its severity, the fix that the specification now carries, and the test or run that covers it. The bench
runs are described in :doc:`verification`.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The loader overwrites the look-ahead slice. With the last accepted ``z = 5`` and slices 4 to 7 resident, slice 7 holds
       none of 4, 5 and 6, so slice 8 overwrites it, and the first ``z = 6`` index waits for slice 7 forever.
     - high
     - Slices are numbered in stream order. The loader holds at most ``S - 1`` to ``S + 2`` of the newest accepted or held
       index and writes only over a slice older than ``S - 1``.
     - Bench run ``test=gapless``: a DMA without gaps over several passes, ``vi_ready`` never held low while the needed
       slices have been sent, results bit-exact.
   * - 2
     - The pass boundary fails at small DEPTH. At DEPTH = 1, ``z`` never steps back, so a new pass is never seen. At DEPTH = 2
       no buffer is ever freed.
     - high
     - A new pass starts at a change of colour. Stream tags hold the stream number, not ``z``.
     - Bench run ``test=depths``: DEPTH 1, 2, 3 and 512 over at least three passes, bit-exact.
   * - 3
     - A registered ``vi_ready`` cannot check the index that it accepts. A ``z = 0`` index is accepted after three beats of
       slice 0, so the window reads unwritten rows, or the voxel waits and breaks the constant latency.
     - high
     - ``vi_index`` is captured every cycle and checked while held. ``vi_ready`` rises only for an index that has passed.
       Valid and index must stay stable until accepted.
     - Bench run ``test=early_index``: indices offered before their slices, at reset and at each pass start, latency
       checked on every voxel. Bench assertion on the stability rule.
   * - 4
     - A synchronous reset misses flops behind a closed clock gate. The tag bank's gate enable resets to 0, the tags keep
       their power-up values, and a stale valid tag is matched.
     - high
     - The clock-gate wrapper ORs its domain's reset into the enable.
     - ``scripts/fourstate_reset`` (Icarus, gate enables at 0 and at X). Gate-level runs from random starts (signoff
       gatesim).
   * - 5
     - A core reset alone tears a weight load and can fake an acknowledge. Word 40 is half written when ``rst_core_n``
       pulses, the upper half lands on word 0, and a toggle handshake reads the reset as an acknowledge.
     - high
     - Weight staging stays in ``clk_cfg``. Every request is one complete, repeatable operation on a four-phase handshake
       that resets to idle. Nothing is acknowledged while the core is in reset. ``CFG_STATUS.CORE_RESET`` reports the reset.
     - Bench runs ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both``: each reset alone and both together in
       each cycle of a configuration transfer and in the middle of a weight load, table and registers checked afterwards.
   * - 6
     - A zero difference gives the wrong g near q = 2. The most negative log2 code gives ``g(0) = 2^((2 - q) M)``, so the
       curvature at ``d = 0`` is 10% low at q = 1.9 and 45% low at q = 1.99.
     - medium
     - A zero flag forces g = 0 for q below 2 and g = 1 at q = 2.
     - ``model/test_lane.py`` against double precision at ``d = 0`` for q from 1.0 to 2.0. Bench run ``test=edges`` with
       ``d = 0`` at q = 1.99 and 2.0.
   * - 7
     - Stages cut by operation cannot meet the stage-balance window. A 17 x 16 multiply arrives at 957 to 1,462 ps on RVT,
       while a leading-zero stage ends 352 to 448 ps from zero slack.
     - high
     - Lane stages are cut by logic delay, multiplies split at a carry-save boundary, short steps merged, lanes on LVT with
       SLVT for the worst stages.
     - ``scripts/stage_balance`` at every placed and routed run.
   * - 8
     - A reset on every flop costs about 5,500 gates and 40 ps a stage.
     - medium
     - Only control state and the result registers are reset. Datapath flops are qualified by valid bits.
     - ``scripts/fourstate_reset`` (no control output unknown after reset), mutants on valid and control flops, signoff
       gatesim from random starts.
   * - 9
     - Typical-only SRAM views hide hold buffers and slow-corner delay. At FF each SRAM input needs 50 ps of hold against
       about 41 ps of scan-flop clock-to-output.
     - medium
     - A cell row in front of each SRAM pin edge is kept for hold buffers. SRAM arcs are derated by 10%, and SRAM path
       figures are marked as estimates.
     - Placed and routed runs: hold at FF on SRAM inputs, buffer count at the pin edges, congestion at the channel mouths.
   * - 10
     - The IR budget leaves nothing for the parent grid. 2.9% in the block plus 1% in the parent is 3.9% at the cells.
     - medium
     - The grid is designed for 2% at the block's pins. The sign-off limit stays 3%, and the integration notes give the
       parent the rest.
     - signoff ``ir`` at every full run, reported against 2%.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A change of DEPTH between volumes misaligns the issue side with the stream. After two passes at DEPTH = 10 the
       stream is at slice 20. With DEPTH = 12 written, ``S = 2 * 12 + 0 = 24``, and slices 4 and 5 of the new volume are
       used as ``z = 0`` and 1.
     - high
     - The issue side keeps a pass base. At each pass start it adds the latched depth of the finished pass and latches
       ``LAST_Z`` for the new pass. Masking uses the latched depth.
     - Bench run ``test=skip``: ``LAST_Z`` changed between volumes without a reset, bit-exact.
   * - 12
     - A multi-register parameter change is not atomic. Each write drains the pipeline and resumes issue, so voxels
       accepted between the writes of q, sigma and T see a mixed set, and a weight set of seven words is worse.
     - high
     - ``CONTROL.HOLD`` stops accepts until cleared. Multi-write updates are made under ``HOLD``.
     - Bench run ``test=config``: parameter and weight updates under continuous traffic, every result bit-exact with one
       set.
   * - 13
     - Modulo-8 tags alias after a jump in ``z``. From ``z = 1`` with slices 0 to 3 resident, an index at ``z = 9`` matches
       slices 8, 9 and 10 by their tags modulo 8 and is computed from slices 0 to 2.
     - high
     - Stream numbers and tags are 12 bits, compared modulo 4096 on differences below 2048.
     - Bench run ``test=skip``: skipped slices and a pass that ends early.
   * - 14
     - A reset of one domain changes crossing data that the other is about to sample. A configuration reset while the
       core waits for the pipeline to drain resets the held address and data, and the core writes word 0.
     - high
     - Address, data and write flag cross in flops without reset, loaded only at launch, and the core copies them when
       it takes the request. Read data is held the same way in the core.
     - Bench runs ``test=reset_cfg`` and ``test=reset_core``, with the reset swept across the transfer.
   * - 15
     - At small DEPTH the look-ahead loads next-pass slices before this pass has updated them. At DEPTH = 1 the loader
       takes stream slices 0, 1 and 2, all read before any voxel is updated.
     - medium
     - The interface requires the DMA to offer a slice of pass ``p + 1`` only after pass ``p``'s updates to it are written
       back. The block cannot check it, and the specification says so.
     - Bench run ``test=depths``: DEPTH 1 to 3 with a volume that is updated between passes and a DMA that keeps the rule.

Case 11 and 14 also ask for minimum reset lengths that cover the pipeline drain and a complete handshake. With the
crossing data held in flops without reset, a reset never changes data that the other domain is taking. The minimum
lengths in :doc:`interface` cover the synchronizers, and the ``rst_cfg_n`` minimum also covers the drain of a write that
the reset abandons.

ECO ``slice_tag`` review
------------------------

The ECO ``slice_tag`` fixes the stale slice tags of release 1.1 on its routed layout (see :doc:`spec`, "Slice window").
Its plan was reviewed in one round against the requirements, the plan of the ECO, and the frozen loader, issue and
window RTL with their specification, by working cases through them. The loader change held up against the read
locks and reloads, needed slices, tag age (at most 1,023), DEPTH 1 and 2, skips, early pass ends, a core reset and scan
shift. The faults were in how the ECO is made and signed off. Row 16 is the fault that the ECO fixes, and rows 17 to 20
are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A buffer that the loader never chooses keeps its valid tag without limit. At an age of 2048 the free test reads
       it as newer than ``S - 1`` and never frees it, and at 4096 its tag matches a needed slice. Bench run
       ``test=jumps`` fails at entry 69 on release 1.1.
     - high
     - Every buffer that the free test marks free has its valid bit cleared the next cycle (ECO ``slice_tag``).
     - Bench run ``test=jumps`` on the patched RTL and on the ECO's netlists, in the ECO's sign-off bench.
   * - 17
     - The router's incremental mode reaches far beyond the new cells. The timing ECO on this layout changed 10 nets,
       and its router counted 294, 290, 290 and 0 violations over four passes (53.5 minutes), spread over the block.
       An earlier ECO legalized a cell against a flop, took away its scan-enable access point (DRT-1231) and never
       finished routing.
     - high
     - Each new gate is placed at least one site clear of its flop and of any cell whose pin access it could block, and
       the neighbours' pin access is checked before routing. The bound on rerouted nets is set from a trial ECO, and
       ``make signoff`` allows about an hour for the ECO's routing.
     - Run record ``eco_slice_tag`` of the trial ECO (router passes, nets rerouted). ``nets_rerouted`` at most the
       trial's count in the ECO's ``[frozen]`` check.
   * - 18
     - Reusing the release ECO's hold repair changes paths outside the edit. It repairs hold to 8 ps, and release 1.1
       has +6.40 ps at FF on scan paths from the lane to the weight table, so five buffers are added on ten nets that
       the ECO does not touch.
     - medium
     - Timing is repaired only at the four new endpoints (the tag-valid data pins) and at sign-off's own limits.
     - Timing before and after the ECO in run record ``eco_slice_tag``. ``cells_added = 4`` in the ECO's
       ``[frozen]`` check.
   * - 19
     - An exception for the removed filler cells fails the frozen check. Sign-off compares placement and counts cells
       over logic cells only, so the exception matches no change, and an exception that matches no change fails.
     - medium
     - No exception. The targets count logic cells: the four planned gates added, none removed and none moved.
     - The ECO's ``[frozen]`` check in release 1.2's ``signoff/snowcap_mrf_slice_tag.toml``: keep ``ports``, ``pins``,
       ``pin_order``, ``outline``, ``clock_tree`` and ``placement`` with no exception, ``cells_added = 4``,
       ``cells_removed = 0``, ``cells_moved = 0``.
   * - 20
     - Calling the ECO a fix after tape-out misstates its cost. The new cells sit on the base layers, so a parent that
       has taped out needs every mask again.
     - medium
     - The ECO is a re-release of the block that keeps release 1.1's placement, clock tree and timing, and it needs
       every mask.
     - :doc:`integration`, "Release 1.2".

Release 2.0 review
------------------

Release 2.0 builds the block again from RTL that holds the loader fix, with a clock tree of ``clk_core`` designed by the
project's scripts (see :doc:`spec`, "Clock tree"). Its plan was reviewed in one round against the requirements, the
architecture and the released flow, clock and hold records. The routing resources of the upper levels on M5 and M6, the
fixed outline and pins, scan order by leaf, the SRAM clock search and the crossings held up. Rows 21 to 25 are the
review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A shorter tree moves the arrival that the parent balances to. The parent balances to 320.8 ps at SS. A 260 ps
       tree cuts the slice-load input setup from +81.9 to about +21 ps at SS and the result hold at the parent from
       +38.8 to about +4.5 ps at FF, and a global leaf setting would move ``clk_cfg`` too.
     - high
     - The new arrival table of both clocks at SS, TT and FF goes into :doc:`integration` and the Liberty models before
       the release, and the notes say that the parent balances its tree to it again. The tree settings apply to
       ``clk_core`` alone, and ``clk_cfg`` is kept within 10 ps of release 1.2.
     - Clock report at SS, TT and FF on the routed layout; the Liberty read-back at every port in ``make views``;
       :doc:`integration`, "Release 2.0".
   * - 22
     - Gated and ungated branches cannot have equal stage counts as first planned. About 144 registers per gate exceed
       the largest load of the gate's tables, so gated paths run tap, gate, leaf, register and ungated ones tap, leaf,
       register, about 90 ps apart at SS. A buffer matched to the gate at SS misses it by about 7 ps at FF.
     - high
     - Every branch has one structure: tap, first cell, leaves, register. Ungated registers get a buffer as first cell,
       gates over 160 registers are copied, and first cells and leaves are sized to one mean arrival. Balance is
       checked at SS, TT and FF.
     - Branch-balance table of the clock report at SS, TT and FF, in each tree trial and on the routed run.
   * - 23
     - Skew and insertion delay were judged on two definitions. Sign-off's skew reads 59.1 ps and the clock report
       61.7 ps on one layout, and register clock-pin power is not split out of flop power.
     - medium
     - The project's clock report is the only source of the tree figures at every corner, with sign-off's figures
       quoted beside them. Clock power is the clock group of the power report.
     - ``make clock-report`` and ``make power-report`` on release 1.2's databases (``runs/baseline_1_2.rst``) and on
       release 2.0's, with the same scripts.
   * - 24
     - Tree trials on placement estimates do not predict the routed figures. Release 1.2's tree stage read hold +14.78
       and setup +8.97 ps, routing then added 87 hold buffers, and sign-off read +6.40 and +17.99 ps.
     - medium
     - Clock wires are estimated on M2 and M3, where the leaf nets route. A trial goes on to routing only against
       bars tightened by release 1.2's own shift from the tree stage to sign-off, measured with the same estimate.
       The hold-buffer target is judged on the routed run.
     - Tree-trial records in ``runs/`` beside the routed run's figures.
   * - 25
     - Slack bars copied from one layout's result are not margins. Run ``full3``, with the same flow and only the SRAM
       clock buffers different, signed off at +13.47 and +5.75 ps, which would miss bars of +17.99 and +6.40 ps.
     - medium
     - Sign-off's own bars, with the flow's margins unchanged (10, 15, 25 and 8 ps). The worst slacks are reported
       beside release 1.2's.
     - Sign-off of the release run, and the README's table.

The routed runs of release 2.0 gave three more findings, rows 26 to 28.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - An ``ICGx8DC`` gate broke the deck's V1 corner spacing (V1.S.2) at its clock pin in runs ``r2a`` and ``r2b``,
       with the router's access via 4 nm from a V1 drawn in the cell's pin, which the router does not check.
     - high
     - The ``ICG*DC`` masters are left out of the tree's and the ECO's gate sizes; the largest gate is ``ICGx5``.
     - Sign-off's drc of the release run.
   * - 27
     - Routing moves the branch means against the tree stage's estimate: run ``r2a`` read its worst branch within
       11 ps at the tree stage and +13.9 ps at SS on sign-off's extraction, against the 10 ps bar.
     - medium
     - The timing ECO sizes the gate and leaves of each branch more than 5 ps off on sign-off's extraction, and
       centres the ungated branches on the gated offsets that remain (``flow/branch_eco.tcl``).
     - Clock report at SS, TT and FF of the release run.
   * - 28
     - The timing ECO of run ``r2r`` ended its detailed route at 50 markers in the router's own report, which the
       ECO did not judge: 45 spacing markers of the tree builder's double-spacing rule on ``clk_cfg`` root nets on M1
       and M2, three shorts between resized clock cells' pins and wires that the ECO had kept, and five more on M3 to
       M5. Sign-off's deck, which runs in windows, and its routing and lvs checks showed none.
     - high
     - The tree builder's root nets take the rule of the ``clk_core`` tree, which leaves M1 to M3 out; the ECO drops
       the wires of every net whose M1 or M2 guide overlaps a changed cell before it routes, drops the nets at any
       marker and routes again, up to three routes, and fails on any marker left (``flow/eco.tcl``, FLW-0923).
     - The ECO log and ``eco_route_drc.rpt`` of release run ``r2s``: 0 markers after one route.

The compact derivative was reviewed against the requirements and its plan, with rows 29 to 31, and its trials gave row
32.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The 65% starting utilization counts the macros and hides the density that placement works at. The macros with
       their halos, hold strips and mouths take the same area in either outline, so the free rows shrink by 18% where
       the core shrinks by 14%, and the netlist covers about 62% of them at the floorplan, above the kit's default
       target density of 0.60 at which release 2.0 places.
     - high
     - The derivative is budgeted by free-row density, which ``scripts/utilization`` reports at every stage, and sets
       its own target density of 0.66 in ``flow/compact.mk``; release 2.0 keeps the default. A die area missed after
       three different attempts would stay open with the best outline that closed.
     - The trial records (``runs/compact_trials.rst``) and the derivative's sign-off goal on die area.
   * - 30
     - Trials judged at global placement miss the cells that crowd the SRAMs. In ``r2s`` 1,839 of 1,937 hold buffers
       and the tree's 422 cells were added at the tree stage, 563 of the buffers on SRAM inputs, so a trial can route
       clean after placement and overflow after the tree.
     - medium
     - Every trial runs through the tree stage and its hold repair and then global routing, and is judged on the
       overflow, the congestion map and the slacks after that.
     - The trial records: overflow, congestion map and hold buffers by class after the tree's repair.
   * - 31
     - The project's floorplan and abstract checks fail the derivative by construction: ``scripts/check_floorplan``
       wants 56% and release 2.0's die, and ``make views`` compares the abstract with release 1.2's listing of
       179.010 x 119.340 um.
     - medium
     - Each check reads its targets from the configuration that it checks, with release 2.0's values by default. The
       derivative's abstract is compared with release 1.2's listing in pin names, directions, layers, sides and order,
       but not positions (``scripts/abstract_pins --expect-order``).
     - Each check seen to fail on a bad input for each configuration (``runs/compact_trials.rst``), and ``make views``
       of both configurations in release run ``r21``, where both abstract checks passed.
   * - 32
     - A pin mouth is a partial blockage at 50%, and the free-row budget counted half of it. The detailed placer keeps
       every cell out of a partial blockage, so release 2.0's mouths hold no cell (``r2s``), its free rows are 423 um2
       fewer than counted, and the derivative's first trials stopped at the placement check on 38 taps that the tap
       step had put in the weight SRAM's mouth.
     - medium
     - ``scripts/utilization`` counts each mouth whole. ``flow/tapcell.tcl`` moves a tap out of a mouth to its nearer
       side (38 taps in the derivative, none in release 2.0). The derivative's mouth depth is derived for an empty
       mouth (doc/spec.rst, "Compact derivative").
     - Trials ``compact_c1`` to ``compact_c3``, and release run ``r21``, whose floorplan, placement, tree, routed and
       ECO databases of release 2.0 equal ``r2s``'s.

1.25 GHz grade review
---------------------

The grade was reviewed against the requirements, its plan, the locked limits, testbench, cases and RTL, and the
released flow and run records. The throughput (48.1 against 43.3 million voxels a second), the latency bound, the
160 ps stage window, the weight table's one-entry queue, the crossing bound and the accept-gate paths held up. Rows 33
to 37 are the faults that it found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - A fix outside the lane cannot add a cycle. A third select register makes results arrive a cycle after
       ``LATENCY`` says, so the bench stops on the first voxel, and the weight table's reads, the window gate checks
       and the index check's slot are tied to the same stage counts.
     - high
     - Only the lane gains cycles. A path outside the lane is fixed by restructuring, by moving logic between the
       unit's own registers, by duplicating registers, or by sizing and threshold voltage. The first measurement gives
       each failing endpoint outside the lane its fix, and a unit with none is reported before the RTL.
     - Run ``fast_rtl20`` (runs/fast_rtl20.rst): no endpoint outside the lane misses at 800 ps, and the closest have a
       fix without a cycle. Every bench run on the grade's RTL checks the latency of 64 cycles on each result.
   * - 34
     - The locked bench holds release 2.0's timing. Every scripted reset lasts 48 ``clk_core`` cycles, 38.4 ns at
       800 ps, below the 4 ``clk_cfg`` cycles that a reset must last, and the monitor's ``clk_cfg`` checks never arm.
       The locked gate checks bind the 20-stage groups, so a correct gate of the re-cut lane fails.
     - high
     - The grade's shortest reset is 50 ``clk_core`` cycles. Its cases come from the same generator with longer resets,
       one of them 50 ns or more. Its gate checks are a copy with its own groups, held to the locked file by
       ``scripts/grade_copies`` but for the groups and the lane package's two stage constants.
     - ``tests/cases/fast`` in every grade bench run, ``make gate-checks FLOW_VARIANT=fast``, and
       ``tests/grade/grade_copies_faults`` (18 changed copies, each failing). The resets that the bench fires by
       ``OP_ARM`` carry no length and stay at 48 cycles, and its ``reset_cfg`` run fails at 800 ps (see
       :doc:`verification`); both stand open in ``signoff/pending``.
   * - 35
     - The grade's release run does not fit beside release 2.0's on one machine. Two ECO routes of 67,000 cells took
       43.8 GB of 47 GB in ``r21``, and a third layout would pass the memory.
     - high
     - The release is two runs on clean clones of one commit: the grade alone on a pinned thread count, and release
       2.0 with the derivative as in ``r21``, whose layouts, views and figures must equal ``r21``'s. CI compares
       release 2.0's synthesized netlist and both 1.125 GHz configurations' floorplan and placed databases with
       ``r21``'s.
     - ``make release-check`` and ``make release-check-fault`` in CI; the release runs are not made yet.
   * - 36
     - The cut plan would read stage delays sized for 889 ps. Synthesis sized each of release 2.0's stages just to meet
       its clock, so every stage misses at 800 ps and the table cannot tell a stage that needs a cut from one that needs
       only mapping.
     - medium
     - The unchanged RTL is synthesized and placed at 800 ps through the tree stage's repair, and the cut plan is read
       from that table.
     - Run ``fast_rtl20``: every stage still missed by 30 to 81 ps, so every unit of the lane is cut once more.
   * - 37
     - The power bar scaled a fixed allowance as if it were energy. Sign-off's figure adds 18.50 mW of SRAM power to
       the instance sum, so release 2.0's cells spent 39.67 mW (0.917 nJ a voxel), and a bar of 67.8 mW would let the
       grade's cells spend 11.8% more energy.
     - medium
     - The bar comes from the instance sum: 0.963 nJ a voxel, 46.2 mW at 800 ps. The grade's limits scale the SRAM
       power to 20.8 mW, so sign-off's figure is at most 67.0 mW.
     - The goals ``cell_power_mw`` and ``power_mw`` of ``signoff/snowcap_mrf_fast.toml``; not yet run on a routed
       layout.
