Interface
=========

SNOWCAP-MRF takes slices of a 32 x 32 x DEPTH volume from the core's volume DMA, takes voxel indices from the update
scheduler, and returns three sums for each index to the data-term engine. A configuration port in its own clock domain
sets the q-GGMRF parameters and loads the neighbour weights. Every port is registered at the block boundary.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 889 ps (1.125 GHz). Every port except ``cfg_*`` is timed to it.
   * - ``rst_core_n``
     - Core reset, active low. Asynchronous to both clocks, synchronized inside.
   * - ``clk_cfg``
     - Configuration clock, 10 ns, asynchronous to ``clk_core``.
   * - ``rst_cfg_n``
     - Configuration reset, active low. Asynchronous to both clocks, synchronized inside.

Either clock may run slower than its nominal period, at any ratio to the other. Figures given for the nominal clocks
hold only there. ``clk_cfg`` may stop while no configuration request is outstanding.

Each reset must be held low for at least 48 ``clk_core`` cycles and at least 4 ``clk_cfg`` cycles, whichever is longer,
with both clocks running. This covers the three-cycle reset synchronizer of each domain and the two-flop synchronizer that
reports a core reset to the configuration side. ``rst_cfg_n`` must also be held low for at least ``L + 8`` ``clk_core``
cycles plus 2 ``clk_cfg`` cycles (``L`` is the result latency), so that the core finishes a request that the reset
abandons, and its acknowledge reaches the port, before the port can launch the next. That is 67 ``clk_core`` cycles
for release 2.0 and the compact derivative, 72 for the 1.25 GHz grade and 48 at four lanes, each plus 2 ``clk_cfg``
cycles. Both resets may be asserted and released in any order and at any time relative to traffic.

A reset of ``clk_core`` alone clears the slice buffer tags, the issue state, every valid bit of the pipeline, the
accumulator and the result registers, and returns the parameter registers to their reset values. Voxels in flight are
lost and produce no result. The weight SRAM keeps its contents. After the release, the DMA restarts the slice stream at
slice 0 of pass 0 and the scheduler restarts its index order. A configuration request that was in progress is executed
again once the core leaves reset, with the same result, because every request is a complete operation.

A reset of ``clk_cfg`` alone returns the configuration port to idle and clears ``WADDR``, ``WDATA_LO`` and ``WDATA_HI``.
Core traffic goes on undisturbed. A request that had already reached the core is completed by the core, but is not
acknowledged at the port.

No port accepts a transfer while the logic behind it is in reset: ``sl_ready`` and ``vi_ready`` fall within four ``clk_core``
cycles of the fall of ``rst_core_n`` and stay low until the core leaves reset. ``cfg_ack`` is low from the fourth
``clk_cfg`` edge after either reset falls until that reset ends. A write acknowledged before then was executed before the
reset, and a core reset then returns a core-side register to its reset value. A request is taken after a reset of
``clk_cfg`` only once ``cfg_req`` has been seen low at a ``clk_cfg`` edge from the fourth after ``rst_cfg_n`` falls.

Slice load port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sl_valid``
     - in
     - 1
     - A beat is offered
   * - ``sl_ready``
     - out
     - 1
     - The block takes the beat at the next rising edge if ``sl_valid`` is high
   * - ``sl_data``
     - in
     - 64
     - Four voxels, 16-bit signed Q4.12 each

A slice is 256 beats in word order. Beat ``w`` holds row ``y = w / 8`` and voxels ``x = 4 (w mod 8)`` to ``4 (w mod 8) + 3``,
with voxel ``x`` in bits ``16 (x mod 4) + 15`` down to ``16 (x mod 4)``. Once ``sl_valid`` is high it must stay high, with
``sl_data`` stable, until the beat is taken. ``sl_ready`` comes straight from a flop.

Slices arrive in stream order. For ``DEPTH = LAST_Z + 1`` they are slice 0 to ``DEPTH - 1`` of pass 0, then the same slices
for pass 1, and so on, without gaps. The stream number of a slice is its position in this order counted from the last core
reset, modulo 4096.

The DMA may offer a slice of pass ``p + 1`` only once every update of pass ``p`` to that slice has been written back, so that
the next pass reads the new values. The block cannot check this rule. At small DEPTH it delays the look-ahead slices; at
DEPTH of 4 or more it is met without waiting in normal operation.

The block holds at most four slices. It takes the next slice of the stream only while that slice is at most ``S + 2``, where
``S`` is the stream number of the newest accepted or held index (0 before the first index), and only into a buffer that is
empty, or that holds a slice older than ``S - 1`` which no accepted voxel still reads. ``sl_ready`` stays high for all 256
beats of a slice once the slice is started.

Voxel issue port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``vi_valid``
     - in
     - 1
     - An index is offered
   * - ``vi_ready``
     - out
     - 1
     - The block accepts the index at the next rising edge if ``vi_valid`` is high
   * - ``vi_index``
     - in
     - 24
     - ``{set[4:0], z[8:0], y[4:0], x[4:0]}``

Once ``vi_valid`` is high it must stay high, with ``vi_index`` stable, until the index is accepted. The block captures
``vi_index`` in every cycle, checks the held index, and raises ``vi_ready`` for one cycle only when the held index can be
accepted. The first index after an idle period is therefore accepted at the fourth rising edge after it is offered, at the earliest.

An index is accepted when all of the following hold:

* the issue slot is free: at least ``I = ceil(26 / LANES)`` cycles have passed since the previous accept (13 at
  ``LANES = 2``);
* every slice that the voxel reads is resident: ``S - 1`` unless ``z = 0``, ``S``, and ``S + 1`` unless ``z = LAST_Z`` of its
  pass;
* ``CONTROL.HOLD`` is 0 and no configuration write is waiting for the pipeline to drain.

Index order:

* ``z`` never decreases within a pass. Slices may be skipped, and a pass may end early.
* Every index of a pass has the same colour, the parity of ``x + y + z``. The colours of consecutive passes alternate. The
  first index after a core reset starts pass 0, whatever its colour.
* ``z`` is at most the ``LAST_Z`` in force when the pass starts.

The block starts a new pass at the first index whose colour differs from that of the last accepted index. At that index it
adds the depth of the finished pass to the pass base and latches the current ``LAST_Z`` as the depth of the new pass. The
stream number of an index is then ``S = base + z`` (modulo 4096). The latched depth, not the register, is used for the
residency check and for masking, so ``LAST_Z`` may change between volumes without a reset.

``set`` selects one of 18 weight sets. Sets 18 to 31 are reserved: the voxel is processed with all weights zero, its three
sums are zero, and ``STATUS.SET_ERROR`` is set.

Results port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``res_valid``
     - out
     - 1
     - One-cycle pulse for each accepted index
   * - ``res_potential``
     - out
     - 32
     - Weighted potential sum, signed, format in the arithmetic specification
   * - ``res_influence``
     - out
     - 32
     - Weighted influence sum, signed
   * - ``res_curvature``
     - out
     - 32
     - Weighted curvature sum, signed
   * - ``res_tag``
     - out
     - 8
     - Sequence number of the accepted index, modulo 256, counted from 0 after a core reset

There is no back-pressure. Every accepted index gives exactly one ``res_valid`` pulse exactly ``L`` cycles after the
rising edge that accepted it, in accept order. ``L`` is a constant of the build, at most ``43 + I`` (56 at ``LANES = 2``).
The result outputs hold their values between pulses and are zero after a core reset.

For a voxel at ``(x, y, z)`` the sums run over its 26 neighbours ``(x + dx, y + dy, z + dz)``, each of ``dx``, ``dy`` and
``dz`` in -1, 0, 1, not all zero. Neighbour ``n`` is the ``n``-th offset in ``(dz, dy, dx)`` raster order with the centre left
out. A neighbour with ``x`` or ``y`` outside 0 to 31, or ``z`` outside 0 to the pass's ``LAST_Z``, adds exactly zero to all
three sums. Each term uses ``d = neighbour - centre`` and the weight of neighbour ``n`` in the voxel's set, as the
arithmetic specification defines.

Configuration port
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_req``
     - in
     - 1
     - Request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - Register address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - One-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid in the acknowledge cycle

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and keeps them so until
``cfg_ack`` is high. It then lowers ``cfg_req`` for at least one cycle before the next request. The block takes a request
only after it has seen ``cfg_req`` low since the last acknowledge. ``cfg_rdata`` holds its value outside the acknowledge
cycle, and is 0 after a reset of ``clk_cfg``. A core-side register is reached through a four-phase request and acknowledge
crossing with two-flop synchronizers on both sides. At the nominal clocks a ``CONTROL`` or ``STATUS`` access is
acknowledged within six ``clk_cfg`` cycles, counted from the first ``clk_cfg`` edge that samples ``cfg_req`` high to the
edge that samples ``cfg_ack`` high, whatever the voxel traffic, for a request raised after both resets have been high for
four ``clk_cfg`` cycles, with no reset before its acknowledge. Other core-side accesses take as long plus any wait for the
pipeline to drain. Configuration-side registers answer within three ``clk_cfg`` cycles under the same condition. Every
request, configuration-side ones too, waits while either domain is in reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - core
     - RW
     - 0
     - Bit 0 ``HOLD``: while 1, no index is accepted. Bits 31:1 read 0.
   * - 0x01
     - ``STATUS``
     - core
     - RO, W1C
     - 1
     - Bit 0 ``IDLE`` (RO): no voxel in flight. Bit 1 ``SET_ERROR`` (W1C): a reserved set was issued.
   * - 0x02
     - ``LAST_Z``
     - core
     - RW
     - 511
     - Bits 8:0: ``DEPTH - 1``. Latched at the start of each pass.
   * - 0x03
     - ``Q``
     - core
     - RW
     - q = 2.0
     - Lane parameter, format in the arithmetic specification
   * - 0x04
     - ``TSIGMA``
     - core
     - RW
     - T sigma = 1.0
     - Lane parameter, format in the arithmetic specification
   * - 0x05
     - ``SCALE``
     - core
     - RW
     - sigma = 1.0
     - Lane parameter, format in the arithmetic specification
   * - 0x10
     - ``WADDR``
     - cfg
     - RW
     - 0
     - Bits 6:0: weight word address for the next ``WDATA_HI`` write
   * - 0x11
     - ``WDATA_LO``
     - cfg
     - RW
     - 0
     - Bits 31:0 of the staged weight word
   * - 0x12
     - ``WDATA_HI``
     - cfg
     - RW
     - 0
     - Bits 63:32 of the staged weight word. A write sends the whole word to ``WADDR``, then ``WADDR`` increments
       (127 wraps to 0).
   * - 0x13
     - ``CFG_STATUS``
     - cfg
     - RO, W1C
     - 1
     - Bit 0 ``CORE_RESET`` (W1C): the core has been reset since this bit was last cleared, so its parameter registers
       hold their reset values. A reset of ``clk_cfg`` sets it too.

Other addresses read 0 and ignore writes. Unused bits read 0.

Weight table
~~~~~~~~~~~~

Set ``s`` (0 to 17) occupies words ``7 s`` to ``7 s + 6``. The weight of neighbour ``n`` is in word ``7 s + n / 4``, bits
``16 (n mod 4) + 15`` down to ``16 (n mod 4)``. Bits 63:32 of word ``7 s + 6`` and words 126 and 127 are not read. The table
is not cleared by either reset and powers up unknown, so software loads every set it uses.

Parameter and weight writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``LAST_Z``, ``Q``, ``TSIGMA``, ``SCALE`` or ``WDATA_HI`` first stops new accepts, waits until no voxel is in
flight, then writes every copy of the register, or the weight word, in one cycle, and is acknowledged. Every voxel therefore
sees one value of each register and of each weight word. To change several registers or several weight words as one set,
set ``CONTROL.HOLD``, make the writes, and clear ``HOLD``. Writes to ``CONTROL`` and ``STATUS`` take effect at once.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An index is accepted in the cycle in which a parameter or weight write reaches the core
     - The accept stands. The write waits until that voxel has left the pipeline.
   * - ``HOLD`` is set while an index is held and checked
     - The index is not accepted until ``HOLD`` is cleared. An index accepted before the write keeps its result.
   * - A reserved set is issued in the cycle in which ``STATUS`` is written with bit 1 set
     - The set wins: ``SET_ERROR`` reads 1 afterwards.
   * - ``CFG_STATUS`` is written with bit 0 set during a core reset
     - The write waits until the core has left reset and is then executed: ``CORE_RESET`` reads 0 afterwards.
   * - The loader and the window unit use the slice buffer
     - Never the same SRAM in one cycle: the loader writes only a buffer that no accepted voxel reads.
   * - The weight SRAM is written while voxels read it
     - Cannot happen: a weight write waits until no voxel is in flight, and no index is accepted until it is done.
   * - ``rst_core_n`` is asserted during a configuration request
     - The request is executed again after the release if ``cfg_req`` is still high. A weight word is written whole, never
       in part. ``cfg_ack`` comes only after the core has executed it.
   * - ``rst_cfg_n`` is asserted during a configuration request
     - The request is either completed whole in the core, without an acknowledge, or dropped. The crossing registers that
       hold address and data have no reset, so the core never sees them change while it takes them. The port launches no
       new request until the core has returned its acknowledge to idle.
