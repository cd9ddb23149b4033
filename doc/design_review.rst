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
crossing data held in flops without reset, no reset needs to outlast a handshake, so the minimum lengths in
:doc:`interface` cover only the synchronizers.
