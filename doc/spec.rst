SNOWCAP-MRF specification
=========================

SNOWCAP-MRF computes the q-GGMRF prior terms of a CT reconstruction core, one voxel at a time. For each issued voxel it
reads the 3 x 3 x 3 neighbourhood from a rolling window of slices, evaluates the potential, the influence and the surrogate
curvature for each of the 26 neighbours with p = 2, weights each term by a programmed neighbour weight, and returns the
three sums. The block is one flat ASAP7 hard macro with four 256 x 64 slice SRAMs and one 128 x 64 weight SRAM, timed at
889 ps (1.125 GHz) at SS, 0.63 V, 100 C. Each of the 16 reconstruction cores carries one copy.

The ports, registers and protocols are given in :doc:`interface`, the lane arithmetic in :doc:`arithmetic`, and the tests
in :doc:`verification`. This document covers the structure, the clocking and the physical plan.

Data flow
---------

Slices enter on the west side from the volume DMA and are written into the free slice buffer. Voxel indices enter next to
them from the update scheduler. For each accepted index the window unit reads the 27 voxels from three slice buffers into
a register window, the neighbour select feeds two neighbours a cycle to the potential lanes, the lanes compute the three
weighted terms, and the accumulator adds them into the result registers on the east side.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Slice loader
     - ``snowcap_slice_loader``
     - ``sl_`` port, 256 beats of four voxels per slice, picks the free buffer, keeps a 12-bit stream tag and a valid bit per buffer
   * - Slice buffer
     - ``snowcap_sram_256x64`` (x4)
     - Four ``fakeram_256x64``, one 32 x 32 slice each, word address ``y * 8 + x / 4``
   * - Issue control
     - ``snowcap_issue``
     - ``vi_`` port, residency check, pass tracking, issue slot, tag counter, drain for configuration writes
   * - Window unit
     - ``snowcap_window``
     - Six reads from each of three slice SRAMs, double-buffered 3 x 3 x 3 window, neighbour mask at the volume edges
   * - Neighbour select
     - ``snowcap_neighbour_select``
     - 26-way select in the fixed neighbour order, registered, then the 17-bit difference, registered
   * - Potential lane (x ``LANES``)
     - ``snowcap_lane``
     - log2, scale by 2 - q, exp2, reciprocal, products and the weight multiply, cut into stages by logic delay
   * - Weight table
     - ``snowcap_weight_table``
     - ``fakeram7_128x64`` behind a wrapper, 18 sets of 26 16-bit weights, delivered to each lane in step
   * - Accumulator
     - ``snowcap_accumulator``
     - Registered adder tree over the lanes, three 32-bit single-cycle accumulates with clear, result registers
   * - Configuration unit
     - ``snowcap_config_port``, ``snowcap_config_core``
     - ``cfg_`` port and weight staging in ``clk_cfg``, four-phase crossing, register file in ``clk_core``

Sizing
~~~~~~

``LANES`` sets the number of potential lanes, from 1 to 4, and is chosen at the first synthesis to come nearest the planned
50,000 cells. The trial synthesis counted 97,911 cells at two lanes, of which each lane took about 42,000, so ``LANES`` is 1.
The planned size is therefore about 64,000 cells: the RTL of release 2.0 synthesizes to 63,508 cells (release 1.1's
to 63,921), and run ``full3`` placed 70,067 with taps, scan, the clock tree and the repair buffers. The issue interval is ``I = ceil(26 / LANES)`` cycles, 26 at one lane, so the block
returns one result every 23.1 ns. The run records in ``runs/`` give the cell count of each unit.

Slice window
------------

Slices are counted in stream order from the last core reset, modulo 4096. Each slice buffer has a 12-bit stream tag and a
valid bit. The issue side computes the stream number of an index as ``S = base + z``, where ``base`` is the sum of the
latched depths of the finished passes. A new pass starts at the first index whose colour (parity of ``x + y + z``) differs
from that of the last accepted index. At that index the depth of the finished pass is added to ``base`` and the current
``LAST_Z + 1`` is latched as the depth of the new pass.

A voxel at stream number ``S`` reads ``S - 1`` (unless ``z = 0``), ``S`` and ``S + 1`` (unless ``z`` is the pass's last
slice). It is accepted only when all of them are resident. The loader takes the next slice of the stream only while that
slice is at most ``S + 2``, where ``S`` belongs to the newest accepted or held index, into a buffer that is empty or holds a
slice older than ``S - 1`` and is not being read. In steady state three buffers form the window and the fourth holds the
next slice. At the end of a pass the look-ahead holds slices 0 and 1 of the next pass.

The tags are 12 bits wide, not 3, because the scheduler may skip slices. With 3-bit tags a jump from ``z = 1`` to ``z = 9``
would match slices 0 to 2 by their tags modulo 8. Stream numbers are compared modulo 4096, which is right only while
every difference is below 2048.

Every buffer that the free test marks free has its valid bit cleared in the next cycle, whether or not the loader chooses
it. Because the free test is registered, a buffer whose tag is older than ``S - 1`` (``oldest_kept``), that no read locks
and that is not being loaded is marked free at the next edge, and its valid bit falls at the edge after that. The free
test, the choice of the lowest free buffer, the tags, the ``S + 2`` headroom and the read locks are those of release 1.1.
Release 1.1 cleared only the buffer that the loader chose, so a buffer that was never chosen kept its tag until the
tag was matched again at an age of 4096, and release 1.2 added the rule as the ECO ``slice_tag`` on release 1.1's
layout (see :doc:`verification`, "Slice tag age").

The age of a valid tag is the number of stream positions from its slice to ``S - 1`` of the newest accepted or held index
(``newest_stream``). With the rule it is at most 1,023:

#. A voxel accepted in cycle ``a`` (``issue_start``) reads its ``S - 1``, ``S`` and ``S + 1`` in cycles ``a`` to ``a + 5``
   and locks their buffers in cycles ``a + 1`` to ``a + 5``. None of them is older than ``S - 1`` when it is accepted.
#. The newest index changes only when the next index is held, at ``a + 3`` at the earliest, and the one after needs
   another accept, which comes ``I = 26`` cycles later at the earliest (7 at four lanes). The newest ``S`` therefore moves
   at most once while a read sequence and its clear are in progress.
#. One move is at most 1,023 positions. Within a pass ``z`` grows by at most 511. At a new pass the finished pass adds its
   depth, at most 512, and the new pass may start at ``z = 511``, so an index at ``z = 0`` followed by a skip to the last
   slice of the next pass moves ``S`` by 512 + 511.
#. Before a move, every valid tag lies between ``S - 1`` and ``S + 2``, because older tags were cleared and the loader
   runs at most to ``S + 2``. A move can therefore age a tag by at most 1,023, which is reached by the buffer holding
   ``S - 1``. An unlocked buffer is cleared two cycles after the move. A locked one is cleared at ``a + 8``, because the
   free test sees its lock until ``a + 5``. Both come before the next move.
#. A look-ahead slice that completes after a move is newer than the last accepted index, because slices load in stream
   order and that index's slices were resident. It is at most 1,021 positions old and is cleared two cycles after it
   completes, long before the held index, whose slices come after it, can be accepted.

Every modulo-4096 comparison then works on a difference below 2048. Each difference in the table is the reference less the
tag or the next slice.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Unit
     - Difference
   * - Free test, tag against ``S - 1`` of the newest index
     - Slice loader
     - -3 to 1,023
   * - Residency, tag against ``S - 1``, ``S`` and ``S + 1`` of the held index
     - Issue control
     - -3 to 1,025
   * - Headroom, next slice against ``S + 2`` of the newest index
     - Slice loader
     - -1 to 1,024

The residency range holds because every valid tag is at least ``S - 1`` of the last accepted index by the time the next
index is checked, and that index is at most 1,023 positions ahead. The loader has loaded at least ``S`` of the last
accepted index, which bounds the headroom.

The loader asserts the free test's range in simulation. In every cycle out of reset, each valid tag must lie from -3 to
1,023 positions from ``S - 1`` of the newest index, and a bench run fails when one does not (see :doc:`verification`,
"Tag age assertion").

Pipeline
--------

The table gives the schedule of one voxel at ``LANES = 1``. Cycle 0 is the cycle after the rising edge that accepts the
index.

.. list-table::
   :header-rows: 1

   * - Cycles after accept
     - Stage
   * - 0 to 6
     - Window reads, two words of three rows from each of the three slice SRAMs, into the fill half of the window.
       The weight words of the voxel's set are read in step with the lanes.
   * - 10
     - Window swap
   * - 11 to 36
     - Select register, one neighbour a cycle for ``I = 26`` steps
   * - 12 to 37
     - Difference register, feeding the lane
   * - 13 to 57
     - Potential lane stages, cut by logic delay (``LANE_STAGES = 20``)
   * - then 1
     - Adder tree register over the lanes
   * - then 1
     - Accumulate, which loads the result registers on the last step

The lanes start on the first neighbours before the last ones are selected, so the latency is
``L = 13 + I + LANE_STAGES``, the package constant ``LATENCY``: 59 cycles at one lane. The requirement is at most
``43 + I``, 69 cycles at one lane (56 at two), so the lane may grow to 30 stages. ``L`` is the same for every voxel because nothing
after the accept can stall. The bench measures it on every result.

The index check takes two cycles: the held index is checked in the cycle after it is captured, and ``vi_ready`` rises in
the cycle after that. The accept AND on ``sl_valid`` feeds one more gate, into the ``sl_ready`` flop, so that ready falls
at the edge that takes the last beat of a slice and never before. This is the only logic after a port other than the
accept AND. The slice load port has 445 ps of budget, which leaves about 350 ps for the two gates.

Every register stage of the potential lane ends within 20% of the period (178 ps) of zero setup slack. A stage therefore
holds 660 to 800 ps of logic at its threshold voltage, after clock-to-output, setup, 27 ps of uncertainty and the 5%
derate. Multiplies that do not fit one stage are split at a carry-save boundary, and short steps such as the leading-zero
count, the shifts, the ROM reads and the rounding increments are merged into a neighbouring multiply stage. The project's
stage-balance report gives the worst setup slack into each lane stage at every placed and routed run.

Configuration and crossing
--------------------------

The parameter registers live in ``clk_core``. The ``clk_cfg`` side holds only the port, the weight staging registers and
the crossing. Every request that crosses is one complete operation: a register address with its 32-bit data, or a weight
word address with its 64-bit word. It crosses as a four-phase request and acknowledge through two-flop synchronizers. The
address, data and write flag are held in ``clk_cfg`` flops without reset, loaded only when a request is launched, and the
core copies them into its own flops when it takes the request. Read data crosses back the same way, held in ``clk_core``
flops without reset. A reset of either side therefore never changes data that the other side is about to sample.

A write to a parameter register or a weight word first blocks new accepts and waits until no voxel is in flight, then
writes all copies in one cycle. Each lane has its own copy of ``Q``, ``TSIGMA`` and ``SCALE``, placed with the lane and timed
in one cycle. ``CONTROL.HOLD`` groups several writes into one update.

Clocks, resets, clock gating and scan
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk_core``
     - 889 ps
     - Everything but the configuration port side
   * - ``clk_cfg``
     - 10 ns
     - Configuration port, weight staging, crossing launch and capture

The clocks are asynchronous to each other. In scan shift both run at 10 ns.

Each domain has a reset synchronizer (``snowcap_reset_sync``, three flops) that turns its raw active-low reset into a
synchronous reset. No ASAP7 scan flop has an asynchronous reset, so control state (valid bits, counters, tags, handshake
and crossing control, the accumulate first flag) and the result registers use this synchronous reset. Datapath flops are
qualified by valid bits and have no reset, which saves about 5,000 reset gates and about 40 ps in every lane stage. The
clock-gate wrapper ORs its domain's reset into the enable, so that a synchronous reset reaches flops behind a closed gate.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``snowcap_clock_gate``, test enable on ``scan_en``), synchronizers
(``snowcap_sync``) and SRAMs are instantiated only through wrappers. Each pipeline stage group and each register bank has
its own gate.

The design has full scan. Synthesis maps flops to ``DFFHQNx1`` to ``DFFHQNx3``, which are swapped to ``SDFH`` scan flops after
the floorplan. Nine chains are stitched by location after global placement, chains 0 to 7 on ``clk_core`` and chain 8 on
``clk_cfg``. No chain mixes domains or ends on a synchronizer's first stage. The scan ports stand in the RTL with
``scan_out`` tied low, and the stitch connects them.

Clock tree
~~~~~~~~~~

Both clocks enter on the south edge on M5, ``clk_cfg`` at x = 123.6 um and ``clk_core`` at x = 124.7 um, between the
configuration inputs and outputs. The tree of ``clk_core`` is built by ``flow/clock_tree.tcl`` from the placed registers,
and the tree builder builds only the tree of ``clk_cfg``. Before the tree builder runs, ``flow/pre_cts.tcl`` takes every
sink off ``clk_core`` and the SRAM clock pins off their net. The tree builder then finds ``clk_core`` empty and builds
``clk_cfg`` (233 registers, three gates) with the same settings as in release 1.2, so its arrival stays where the parent
expects it.

Every register of ``clk_core`` is reached through the same cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed at
   * - Root
     - one ``BUFx24_ASAP7_75t_L``
     - the port, on the core's south edge
   * - Trunk
     - one ``BUFx16f_ASAP7_75t_L``
     - the centroid of all 5,111 registers
   * - Upper level
     - four ``BUFx16f_ASAP7_75t_L``
     - the centroids of the four quarters of the registers
   * - Tap
     - sixteen buffers, ``BUFx4`` to ``BUFx24``
     - the centroid of the first cells that each feeds
   * - First cell
     - a clock gate (``ICG``), or a buffer for ungated registers
     - the centroid of its registers
   * - Leaf
     - one buffer for up to 28 registers, ``BUFx2`` to ``BUFx24``
     - the centroid of its registers

The quarters and the sixteen tap clusters come from recursive bisection of the register positions at the median of
the wider side, so every cluster holds 319 or 320 registers. A branch is one first cell with its leaves. Each gate of the
RTL whose registers number more than 84 is copied, each copy on the gate's own enable and test enable, and its
registers are split among the copies by bisection, so that no first cell drives more than four leaves. The ungated
registers of each tap cluster are grouped the same way under buffers. Each branch is fed from the nearest tap that
has room, ``ceil(branches / 16) + 1`` branches at most, largest branches first, and each tap then moves to the
centroid of its branches. Release 2.0 first copied gates over 160 registers, up to eight leaves a first cell: run
``r2a`` had 75 branches (60 gates and copies, 15 buffers) and 246 leaves, and sized 11 of its gates to ``ICGx8DC``,
which is no longer used (below). Tree trial ``r2d``, at 84, has 112 branches (96 gates and copies) and 246 leaves.

A first cell for ungated registers is a buffer. A gate master with its enable tied on would track the gates better
across corners, but the timer then passes no edge through it and leaves its registers untimed. The buffer is matched
to the gates at SS, and the branch-balance table of the clock report gives its offset at TT and FF.

Leaves and branches are sized from the slew target of 50 ps at the clock pins at SS. A scan flop's clock pin loads
0.46 fF, and the leaf nets of run ``r2a`` hold about 1.4 um of wire for each register, at 0.17 fF/um. At 28 registers
a ``BUFx12`` leaf therefore sees about 20 fF, for which its table gives about 30 ps of output slew at SS from a 30 ps
input, and the rest of the 50 ps is left for the wire's own RC and the error of the placement estimate. A first cell
drives at most four leaf inputs of about 1.2 fF each and the wire to them, about 15 fF, within the range of ``ICGx3``
to ``ICGx5``.

``flow/clock_balance.tcl`` then sizes the tree to one mean arrival at SS. It gives each tap the size whose output
comes nearest the mean of the taps, and each branch the first-cell and leaf sizes whose mean register arrival comes
nearest the mean of all registers, with every clock pin at most 45 ps (``CLOCK_SLEW_LIMIT``). The smallest branches,
down to the eight registers of an SRAM address gate, would arrive early at every LVT size, so the gates and leaves may
also take the RVT ``ICGx1``, ``ICGx2``, ``BUFx2``, ``BUFx3`` and ``BUFx4``. The SRAM clock buffers are sized to arrive
5 ps after the register mean. A size change moves only the pins of one cell, so the balance estimates the nets of
that cell again and lets the timer update incrementally, and the whole design is estimated again after each round.
The gate masters are ``ICGx1`` to ``ICGx5``. The ``ICG*DC`` masters are not used: their pins are drawn with M2 straps
and V1s of their own, and in runs ``r2a`` and ``r2b`` the router put its access via on the M1 of an ``ICGx8DC`` clock
pin 4 nm from one of those V1s, which breaks the V1 corner spacing of the deck (V1.S.2, 23 nm) while the router, which
does not check that rule, reported the pin clean.

Routing moves each branch's mean by some picoseconds against the placement estimate: in run ``r2a`` the worst branch
read within 11 ps of the mean at the tree stage and +13.9 ps at SS on the routed layout. The balance is therefore
finished on the routed database, in the timing ECO of ``make signoff``, with sign-off's own extraction at SS and FF
(``flow/branch_eco.tcl``). Each gated branch of ``clk_core`` whose register mean at SS lies more than 5 ps from the
mean of the ungated registers (``BRANCH_ECO_THRESHOLD``, half the 10 ps bar, for what the new wires of the resized
cells move) gets its gate, its leaves and its gate again sized to the ungated mean, with every clock pin at most 45 ps.
Where the gated offsets that remain are not centred on zero, because a gate is at its largest or smallest size, the
ungated branches are sized to the centre of their range, and the next round fits the gated branches again, up to four
rounds (``BRANCH_ECO_ROUNDS``). Only the resized cells' nets are routed again. The clock report of the signed-off
layout gives the result at SS, TT and FF.

The SRAM clock pins are handled as in release 1.1. Each gets a buffer of its own in the open row in front of the
SRAM's pin edge, fed from the nearest first cell of ungated registers, so that it sits one leaf below the branch like
the registers. The SRAM clock must not arrive much later than the registers that launch into it, because the SRAM
inputs need 50 ps of hold against about 41 ps of clock-to-output of the scan flops, and every picosecond of SRAM clock
delay adds a picosecond of hold buffering on about 370 inputs.

The root, trunk, upper-level and tap nets get a non-default rule of double spacing on M4 to M7, and the router's
layer range for clock nets starts at M5 (``MIN_CLK_ROUTING_LAYER``). Below M4 the nets only reach the cell pins, and
the rule is left out there. The root nets of the tree builder's tree of ``clk_cfg`` and its gated clocks take the same
rule in place of the builder's own, which doubles the spacing on every layer: in run ``r2r`` the timing ECO's router
rerouted those nets beside the rails of the configuration port and ended at 45 markers of that rule on M1 and M2, where
the deck's own spacing was met. In
``r2a`` the leaf nets ran 6,750 of their 7,109 um on M2 and M3, and the nets above them 3,274 of 3,459 um on M4 and
M5. Placement, the tree and its repair estimate every clock wire on M2 and M3, which is right for the leaves and
pessimistic for the nets above them.

After the tree, ``flow/scan_order.tcl`` orders each ``clk_core`` scan chain by clock leaf. A chain keeps its flops, its
ports and its domain, and the flops of one leaf follow each other, leaves in the order of their mean place in the
chain, so that most shift paths see the skew of one leaf and not of the tree. In run ``r2a`` the shift paths between
two leaves fell from 2,143 to 418.

Arrivals below are late arrivals with the 5% derate, on the routed layout, at the registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Design value at SS
     - Design value at TT
     - Design value at FF
   * - Mean insertion delay at the registers of ``clk_core``
     - 260 ps at most
     -
     -
   * - Skew at the registers of ``clk_core``
     - 40 ps at most
     - 30 ps at most
     - 25 ps at most
   * - Mean of each branch against the mean of the ungated registers
     - within 10 ps
     - within 10 ps
     - within 10 ps
   * - SRAM clock against the mean of the ungated ``clk_core`` registers
     - 0 to 15 ps late
     - 0 to 12 ps late
     - 0 to 10 ps late
   * - Mean arrival at the registers of ``clk_cfg``, against release 1.2
     - within 10 ps of 179.3 ps
     - within 10 ps of 128.5 ps
     - within 10 ps of 100.4 ps
   * - Clock pin slew after the tree (placement estimate)
     - 50 ps at most
     - 60 ps at most, sign-off's limit
     -

After the tree is built, the driver of any clock net with a pin over 50 ps at SS is replaced by the next larger buffer
(``flow/clock_slew.tcl``). The timing ECO repeats that at 66 ps on the extracted parasitics. ``scripts/clock_report.tcl``
measures insertion delay, skew, the SRAM offsets and the balance of each gated branch against the ungated registers on
the routed database at SS, TT and FF, and on the tree stage's database with ``make clock-report-tree``. The run records
in ``runs/`` give its figures (release 1.2 in ``runs/baseline_1_2.rst``).

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk_core`` 889 ps, ``clk_cfg`` 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - both at 10 ns
     - none: shift paths, capture paths and the switching of ``scan_en`` are all timed

Clock uncertainty is 27 ps for setup and 8 ps for hold. Cells and nets are derated by 5% early and late, and the SRAMs, which
have only a typical view, by 10%. Every figure on an SRAM path is an estimate for that reason. Port budgets count from the
mean clock arrival at the registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``sl_*``
     - ``clk_core``
     - 445 ps
     - 445 ps
   * - ``vi_*``
     - ``clk_core``
     - 355 ps
     - 355 ps
   * - ``res_*``
     - ``clk_core``
     -
     - 355 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_*``, resets, and every port in ``shift``
     - the port's clock
     - 40% of the period
     - 40% of the period

The paths between the clocks are the synchronizer inputs and the qualified address and data of the crossing. They keep a
bound of one ``clk_core`` period (``set_max_delay -ignore_clock_latency``) with their hold check removed, so that the data is
stable at the far side before the request is seen.

Floorplan
---------

The outline is a rectangle, 3:2 wide, set by 56% starting utilization of the synthesized netlist with scan flops and the
five macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Slice SRAM ``fakeram_256x64``
     - 16.72 x 42.0 um, four: 2,809 um2
   * - Weight SRAM ``fakeram7_128x64``
     - 16.72 x 21.6 um, one: 361 um2
   * - Standard cells at synthesis with scan flops
     - 8,055 um2
   * - Core area at 56%
     - (8,055 + 3,170) / 0.56 = 20,044 um2
   * - Core width and height at 3:2
     - 174.69 x 115.02 um, on the placement grid

The RTL was frozen at commit ``d5c053c`` (``rtl/`` had not changed since ``3cc9e2d``), so the outline below holds from
there on. A later RTL change needs a reason from a report, a review or a failing test. Release 2.0 changes only the
slice loader, for the stale tags that ``test=jumps`` finds, and keeps the outline. ``scripts/utilization`` gives these
figures on ``2_floorplan.odb`` of run ``full1``:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width x height
     - Area
     - Aspect
   * - Die
     - 179.010 x 119.340 um
     - 21,363.1 um2
     - 1.500
   * - Core
     - 174.690 x 115.020 um
     - 20,092.8 um2
     - 1.519
   * - Utilization at the floorplan
     - cells 8,131.1 um2 and macros 3,170.1 um2
     - 56.24% of the core
     -

Two slice SRAM rows of 42 um plus a mid band of 31.0 um fill the core height, so the slice buffers stand as a 2 x 2 block
on the west side.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - Slice buffers
     - West. Column A on the west core edge, mirrored so that its pins face east. Column B about 22 um east of it with its
       pins facing west. Rows flush with the north and south core edges.
   * - Spine between the columns
     - Slice loader write path, read capture, window, neighbour select and difference
   * - Mid band between the rows
     - ``sl_`` and ``vi_`` pins, their input flops, issue control
   * - Lane
     - The east part of the core, data flowing west to east. At two lanes, lane 0 takes the north half and lane 1 the
       south half.
   * - Weight table
     - East, mid-height between the lane bands, pins facing the weight multipliers
   * - Accumulator and results
     - East edge, ``res_`` pins on the east edge
   * - Configuration unit
     - Between the south-edge pins and the lane. The ``cfg_``, clock, reset and scan pins are on the south edge, east of
       the slice SRAMs. No region holds the unit, and the placer puts its register file in the lower middle of the lane
       area, because the parameter copies that it writes are read across the lane and by the weight table.

Each macro has a halo and a partial placement blockage in front of its pin edge, so the channel mouths keep routing tracks.
One cell row in front of each pin edge stays open for the hold buffers that the SRAM inputs need at FF. The SRAMs need 50 ps
of hold against about 41 ps of scan-flop clock-to-output, so each of about 370 SRAM inputs takes one or two buffers.

Signals route on M2 to M7. Rails are on M1 and M2, the power mesh on M8 and M9 with via stacks down, and straps over each
macro reach its M4 power pins. The block's supply pins are on M9.

Power grid
----------

The limit on static IR drop is 3% of the supply on each rail, at the workload's power with 4.0 mW for each slice SRAM and
2.5 mW for the weight SRAM. The parent grid's drop adds to the block's, so the grid is designed for 2% at the block's pins,
and the integration notes give the parent the remaining 1%.

Compact derivative
------------------

The compact derivative implements the synthesized netlist of release 2.0 again in a smaller outline, for array
floorplans that place many copies of the block. It has the same RTL, netlist, ports, pin order, scan chains, clocks,
constraints and limits as release 2.0, and is signed off at every target of this specification but the outline. Its
flow settings are ``flow/compact.mk``, which reads ``flow/config.mk`` and changes only the outline, the placement
density and the floorplan targets, and its sign-off configuration is ``signoff/snowcap_mrf_compact.toml``. Every
variant of the flow whose name starts with ``compact`` takes the synthesized database of ``base`` as its own, so both
layouts implement one synthesis.

Outline
~~~~~~~

The outline comes from 65% starting utilization, counted as ``flow/outline.tcl`` counts it: every cell at the size of
its scan twin, plus the macros, over the core. The die is 3:2 and keeps the 2.16 um margin of release 2.0 on every
side.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells with scan flops, and macros
     - 8,015.6 um2 and 3,170.1 um2
   * - Core area at 65%
     - (8,015.6 + 3,170.1) / 0.65 = 17,208.8 um2
   * - Die height at 3:2 with the margin
     - (1.5 H - 4.32)(H - 4.32) = 17,208.8 gives H = 110.71 um
   * - Core height on the row grid
     - 394 rows of 0.27 um, 106.380 um, so the die is 110.700 um high
   * - Core width on the site grid
     - 1.5 x 110.700 - 4.32 = 161.73 um, rounded up to 2,996 sites of 0.054 um, 161.784 um
   * - Die
     - 166.104 x 110.700 um, 18,387.7 um2, aspect 1.5005
   * - Starting utilization
     - 11,185.7 / 17,210.6 um2 = 64.99%

The die is 13.9% smaller than release 2.0's 21,363.1 um2, and inside the derivative's limit of 18,500 um2 and 1.49 to
1.51. Like release 2.0's, the outline is held as numbers in the flow settings (``OUTLINE_CORE_AREA`` and
``OUTLINE_DIE_AREA``).

The 65% counts the macros, so it understates the density that placement works at. The macros with their halos, the
hold strips and the pin mouths take the same area in either outline, so the rows free for standard cells shrink more
than the core does. ``scripts/utilization`` counts the rows that the tap step leaves, less the hold strips and the
mouths, and the cells over them. A mouth counts whole, because the detailed placer keeps every cell out of a partial
blockage: release 2.0's routed layout holds no cell in any of its mouths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``r2s``)
     - Compact derivative
   * - Core
     - 20,092.8 um2
     - 17,210.6 um2 (-14.3%)
   * - Rows, less hold strips and mouths
     - 16,466.1 - 1,057.5 = 15,408.6 um2
     - 13,583.8 - 1,057.5 = 12,526.3 um2 (-18.7%)
   * - Free-row density at the floorplan
     - 52.5%
     - 64.6%
   * - Free-row density at global routing
     - 55.0%
     - 67.6% (trial ``compact_c2``)

Release 2.0 places at the kit's default target density of 0.60. The derivative's cells already cover 64.6% of its free
rows at the floorplan, and global placement, which sees each mouth at half density, counts about 62.5%. The
derivative therefore sets ``PLACE_DENSITY`` to 0.66, about the density that its routed layout reaches, so that
global placement spreads the cells over every free row and leaves no region packed above what routing will see.

Floorplan
~~~~~~~~~

The data flow and the arrangement are those of release 2.0 (see "Floorplan" above), and the floorplan is placed by
the same script from the settings in ``flow/compact.mk``. The four slice SRAMs stand as a 2 x 2 block on the west side,
with both columns' pin edges facing the spine between them, and the rows flush with the south and north core edges.
No other arrangement keeps every slice SRAM's pins facing the window logic: the pins are on M4 along one short side,
the core is 106.38 um high, and two SRAMs of 42 um stacked in a column leave 22.34 um of mid band between them, against
31.0 um in release 2.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Compact derivative
     - Reason
   * - Mid band between the slice rows
     - 31.0 um
     - 22.34 um
     - Set by the core height
   * - Spine between the columns (``FLOORPLAN_SPINE``)
     - 22.0 um
     - 26.0 um
     - The lower band loses about 470 um2 of rows. In ``r2s`` it held 1,022 um2 of window, loader and issue logic,
       the busiest region of the congestion map. A spine 4 um wider gives back 336 um2 of rows beside the SRAM pin
       edges. With the spine at 22 um, trial ``compact_c1`` missed setup at global routing by 5.4 ps, and at 26 um
       trial ``compact_c2`` met it by 4.1 ps.
   * - Halo, hold strip, mouth (``FLOORPLAN_HOLD_STRIP``, ``FLOORPLAN_MOUTH_DEPTH``)
     - 1.08, 1.08, 4.32 um at 50%
     - the same
     - The hold strips of ``r2s`` are 20 to 47% full, endcaps included, and the derivative's trials added 555 to 673
       SRAM hold buffers against ``r2s``'s 563. The mouths are empty after detailed placement. Trial ``compact_c3``
       with 2.16 um mouths gave back 423 um2 of rows but missed setup at global routing by 6.4 ps and added 118 SRAM
       hold buffers, so the derivative keeps release 2.0's depth and with it the routing room at each pin edge.
   * - Weight SRAM and result strip (``FLOORPLAN_RESULT_STRIP``)
     - 16.2 um east of the SRAM
     - the same
     - Wide enough for taps in every row and for the accumulator and result registers next to the ``res_`` pins
   * - Target density (``PLACE_DENSITY``)
     - 0.60
     - 0.66
     - See "Outline" above

The pins keep release 2.0's names, directions, sides, order and layers, and are spread by the same script over the new
edges: the 92 ``sl_`` and ``vi_`` pins over the mid band about 0.22 um apart, the 105 ``res_`` pins over the east
edge about 0.99 um apart, and the 98 south pins from x = 65.2 to 162.4 um, about 1.00 um apart. ``clk_core`` enters at
x = 119.3 um and ``clk_cfg`` at x = 118.3 um. ``scripts/check_floorplan --config flow/compact.mk`` holds the placed design to the derivative's
targets: 65% within one point, its die, the 2 x 2 block with a spine of 24 to 28 um, the halos, hold strips and
mouths, and the pin sides.

The power grid is release 2.0's, with the same layers, widths and pitches over the new core. Each row crosses an M5
strap pair every 10.8 um, and each SRAM's M4 supply stripes are picked up by the M5 straps of its own grid, at 2.16 um.
The last M6 and M8 strap pairs end 8.3 and 7.2 um below the core's north edge, against 6.5 and 5.0 um in release 2.0,
so the north rows reach the M6 straps through up to 2 um more of M5, about 0.1% of drop at the derivative's power
density. The grid is designed for 2% at the block's pins, as in release 2.0, and sign-off's IR check gives the figure.

The tree of ``clk_core`` is built by the same scripts and settings. Its design values hold for the smaller core: the
sixteen taps still take 319 or 320 registers each, the registers are about 7% closer together, so a leaf of 28
registers sees less wire than the 20 fF of the leaf budget, and the SRAM clock buffers stand in the same hold strips.
The tree builder builds ``clk_cfg`` with release 2.0's settings from the derivative's clock pin, so its arrivals are
the derivative's own, and the parent balances its tree to the derivative's arrival table in the integration notes.

1.25 GHz grade
--------------

The 1.25 GHz grade is release 2.0 closed at 800 ps at SS (0.63 V, 100 C) for reconstruction cores that run at
1.25 GHz. It computes the same function, bit-exact with the same reference model, at 26 cycles a voxel, and has release
2.0's outline, pins and scan chains, so that the parent can place either grade in the same footprint. At 26 cycles it
returns 48.1 million voxels a second, against release 2.0's 43.3 million. Only the potential lane gains cycles.

The grade is chosen at compile time by its file list, ``design_fast.json``. Its own files in ``rtl/fast/`` replace the
lane package, the lane and the lane's six units under the same module and package names, and every other file is
shared with release 2.0. The ROM coefficients, formats and rounding stay in the shared packages. The flow settings are
``flow/fast.mk``, which reads ``flow/config.mk`` and changes the file list, the constraints and the power limits, and
every flow variant whose name starts with ``fast`` synthesizes the grade. The sign-off configuration is
``signoff/snowcap_mrf_fast.toml`` with the limits ``signoff/snowcap_mrf_fast.limits.toml``.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The grade's functional constraints are ``constraints/func_fast.sdc`` (and ``flow_fast.sdc`` for the flow). Scan shift
keeps ``constraints/shift.sdc``, with both clocks at 10 ns. Uncertainty, derates, drivers and loads are release 2.0's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - 1.25 GHz grade
   * - ``clk_core`` period at SS
     - 889 ps
     - 800 ps
   * - ``sl_*`` input and output delay, 50% of the period
     - 445 ps
     - 400 ps
   * - ``vi_*`` and ``res_*``, 40% of the period
     - 355 ps
     - 320 ps
   * - ``cfg_*``
     - 4.5 ns
     - 4.5 ns
   * - Bound on the crossing paths, one ``clk_core`` period
     - 889 ps
     - 800 ps
   * - Stage balance window, 20% of the period
     - 178 ps
     - 160 ps
   * - Shortest ``rst_core_n``
     - 48 ``clk_core`` cycles
     - 50 ``clk_core`` cycles (40.0 ns)
   * - Shortest ``rst_cfg_n``, ``L + 8`` ``clk_core`` cycles plus 2 ``clk_cfg`` cycles
     - 79.6 ns, 690 ns with both clocks at 10 ns
     - 77.6 ns, 740 ns with both clocks at 10 ns

``rst_core_n`` must still last at least 4 ``clk_cfg`` cycles, which is 50 ``clk_core`` cycles at 800 ps. The grade's bench
cases (``tests/cases/fast``, written by ``model/gen_fast_cases.py`` from the same generator) hold every scripted reset
for at least 50 cycles and the first reset of each run for 63 cycles (50.4 ns), so that the monitor's ``clk_cfg``
checks arm.

Lane stages
~~~~~~~~~~~

Run ``fast_rtl20`` (runs/fast_rtl20.rst) took release 2.0's RTL through the tree stage at 800 ps. Every one of its 20
lane stages missed, by 30 to 81 ps, after the repair had made a quarter of the lane's cells SLVT, and no endpoint
outside the lane missed. Each stage held about 700 to 750 ps of logic, where an 800 ps stage holds about 600 to 640 ps
after clock-to-output, setup, 27 ps of uncertainty, the 5% derate and the flow's 10 ps margin. A cut in one stage does
not help its neighbours, so each unit is cut into one stage more than in release 2.0 and its logic is spread over its
stages, which frees a sixth to a third of each stage.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 stages
     - Grade stages
     - Clock-gate group (stages entered)
   * - ``snowcap_lane_log2``
     - 1 to 5
     - 1 to 6
     - 1 to 6
   * - ``snowcap_lane_exp2``
     - 6 to 10
     - 7 to 12
     - 7 to 12
   * - ``snowcap_lane_recip``
     - 11 to 14
     - 13 to 17
     - 13 to 17
   * - ``snowcap_lane_curvature``
     - 15 to 18
     - 18 to 22
     - 18 to 22
   * - ``snowcap_lane_weight``
     - delay 6 to 12, work 13 to 18
     - delay 7 to 15, work 16 to 22
     - 7 to 22
   * - ``snowcap_lane_products``
     - 19 and 20
     - 23 to 25
     - 23 to 25

``LANE_STAGES`` is 25, so the latency is ``L = 13 + I + LANE_STAGES``, 64 cycles at one lane, within the limit of
``43 + I`` (69). The weight unit's work in release 2.0 was five stages and a hold stage; in the grade it has seven
stages, and its delay line carries the normalized difference from stage 6 to stage 15. The weight therefore meets its
multiply at stage 16, and ``LANE_WEIGHT_DELAY`` is 15. The weight table takes each voxel's weights 22 cycles after the
accept (``10 + 2 - 5 + 15``), so its queue still holds one entry. The grade's gate checks
(``tb/fast/snowcap_gate_checks.sv``) bind these groups, and ``scripts/grade_copies`` holds that file and the grade's lane
package to release 2.0's locked files except for the groups, ``LANE_STAGES`` and ``LANE_WEIGHT_DELAY``.

The lane's parameter copies (``param_power``, ``param_quadratic``, ``param_log_tsigma`` and ``param_factor``) are
release 2.0's: one register each, loaded in one cycle while no voxel is in flight, with no extra register on any
parameter path.

Placement density
~~~~~~~~~~~~~~~~~

The grade's netlist has 1,367 more flops than release 2.0's and 1,639 fewer cells at synthesis (61,864), because the
re-cut units reduce their products in carry-save form. Its starting utilization in release 2.0's outline is 56.07%,
counted as ``flow/outline.tcl`` counts it, within a point of release 2.0's 56%, and its cells cover 53.05% of the free
rows at the floorplan (``scripts/utilization``), against release 2.0's 52.5%. That is below the kit's default target
density of 0.60, at which release 2.0 places, so the grade keeps the default and ``flow/fast.mk`` sets no density of
its own. At the tree stage of trial ``fast_t1`` the free-row density was 54.94%, against release 2.0's 54.61%.

Power
~~~~~

Sign-off's power figure is the instance sum at the workload plus the fixed SRAM power that the limits give for IR
analysis. Release 2.0's 58.17 mW is 39.67 mW of instance sum and 18.50 mW of that fixed power, so its cells spend
39.67 mW x 26 x 0.889 ns = 0.917 nJ a voxel. The grade's cells may spend at most 5% more, 0.963 nJ a voxel, which is
46.2 mW at 26 x 0.800 ns. The grade's limits scale the fixed SRAM power with the clock to 4.5 and 2.8 mW, 20.8 mW in
all, so sign-off's figure is at most 67.0 mW. Both bars are goals of ``signoff/snowcap_mrf_fast.toml``.
