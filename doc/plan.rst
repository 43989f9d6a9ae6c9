Plan of muharraq-rxeq
=====================

muharraq-rxeq is the receive equalizer of a four-lane 200G-FR4 PAM4 module
DSP on ASAP7. Each lane's converter delivers 40 six-bit samples on each edge
of the lane's recovered clock. A lane partition (``rxeq_lane``) moves them into
the core clock through an elastic buffer, equalizes 20 symbols a cycle with a
two-layer convolutional network, slices PAM4, forms the decision-directed error
and delays its decisions by the lane's deskew. The top (``rxeq_top``) merges
the four lanes into one 160-bit decision word for the FEC, finds the alignment
pattern on each lane and trains the network on chip from records that the
partitions capture.

What is seen at the ports and in the registers is specified in *Interface of
muharraq-rxeq*, and these notes do not repeat it. They give the structure
behind it, the floorplan and clocking, and the derivation of the main sizes and
margins. Figures that rest on the architecture's cell counts or on the SRAMs'
typical-only timing are estimates, and we mark them so.

Normal operation
----------------

In traffic a lane delivers a word in 17 of 18 core cycles. The word
passes the partition's pipeline in a fixed number of cycles and enters the
deskew line, which lets it go once the lane's deskew count of later words has
entered. The lane's merge FIFO at the top holds it until all four lanes have a
word, and the merge pops the four together onto ``dec_data``.

One word in 16 also becomes a capture record. The capture writer stores the
lane's records in its two banks in turn. The engine reads full banks, lane by
lane and record by record, recomputes the first layer with the weight set that
produced each record, and sums the gradients over groups of 16 records. The
weight bank controller adds each group's sums to the lane's accumulators. After
the programmed number of groups the weight update folds the accumulators into
the master weights and loads the new set into the partition, where each layer
switches to it when the first word of the set reaches that layer.

Alignment runs after reset and after any merge fault (*Interface of
muharraq-rxeq*, sections Alignment pattern and Merge). Training takes only
the records that a lane captures while its alignment detector is locked and
whose window carries signal, so a lane that loses its signal stops training
at once, although its detector holds the lock for three more markers, and
starts again once it has locked. The merge
need not run.

Levels and units
----------------

The partition is hardened once and placed four times (``u_lane0`` to
``u_lane3``). Everything else belongs to the top.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - placed
   * - input register, elastic buffer write side
     - ``rxeq_lane``
     - partition
     - south part, ``rclk`` area
   * - elastic buffer read side, layer 1, layer 2, slicer
     - ``rxeq_lane``
     - partition
     - middle, in symbol order from west to east
   * - capture, symbol shifter, deskew line, weight registers
     - ``rxeq_lane``
     - partition
     - north part, weight replicas beside their multipliers
   * - ring node and control handshake
     - ``rxeq_ring_node``, ``rxeq_cfg_xfer``
     - partition and top
     - near the ring pins
   * - capture writer
     - ``rxeq_capwr``
     - top, one a lane
     - capture channel between the lane's two banks
   * - weight bank controller
     - ``rxeq_wbank``
     - top, one a lane
     - lane region, beside the weight bank
   * - lane merge and alignment detector
     - ``rxeq_merge``, ``rxeq_align``
     - top
     - FIFO and detector in each lane region
   * - backpropagation engine
     - ``rxeq_bp``
     - top
     - middle of the band
   * - weight update
     - ``rxeq_wupd``
     - top
     - middle of the band, weight-load drivers in each lane region
   * - ring master
     - ``rxeq_ring_master``
     - top
     - near the east pins, over ``u_lane3``

Clocks and modes
----------------

``cclk`` comes from the chip PLL and is one domain over the top and all four
partitions. ``rclk0`` to ``rclk3`` come from the lanes' timing-recovery loops.
The four lanes carry one far-end transmitter. Their recovered clocks share one
long-term rate, offset from ``cclk`` by up to 200 ppm, and each lane adds
wander and skew of its own. ``rgclk`` drives the register ring. All of these are
asynchronous to one another. The constraints bound each crossing by a maximum
delay and declare no clock groups, because an asynchronous clock group would
drop those bounds. Periods and the shift frequency are given in *Interface of
muharraq-rxeq*, section Clocks and resets.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - scheme
   * - elastic-buffer pointers, both directions
     - 4-bit Gray code, two-flop synchronizer, bounded in the constraints by a
       maximum delay without clock latency, and the spread of the bits is checked
       on the routed layout by the flat timing script
   * - elastic-buffer entries read in ``cclk``
     - qualified by the synchronized write pointer
   * - ring controls to ``cclk`` and status back
     - held bus with a four-phase handshake
   * - resets
     - one synchronizer a domain and level, plus the elastic buffer's
       cross-domain hold sequence

In ``shift`` all clock inputs run at the shift frequency with ``scan_en``
and ``test_mode`` high. The scan chains are split by clock domain, and no shift
path crosses between clocks. Both modes are timed at the slow and fast corners.

Reset domains
-------------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - synchronizers
   * - ``crst_n``
     - every ``cclk`` register of the top and the partitions
     - one in the top and one in each partition
   * - ``rrstN_n``
     - input register and write side of lane N
     - one in partition N
   * - ``rgrst_n``
     - ring nodes and the ring side of each handshake
     - one in the top and one in each partition

Only the synchronizers have asynchronous clears. Control state resets
synchronously from the synchronized reset, and datapath registers carry no
reset (*Interface of muharraq-rxeq*, section Clocks and resets).

Because the top and each partition synchronize ``crst_n`` separately, a
partition can leave reset one cycle after the top. The top's first transfer to
a partition is the default weight set, which follows the weight-bank
initialisation. No transfer can then reach a partition that is still in reset.

Floorplan
---------

The four partitions sit in a row along the south edge, ``u_lane0`` in the
west. The band above them holds the top's logic and the twelve SRAMs. All
partitions are placed in orientation R0, because the ring enters each partition
on its east edge.

::

                north edge: dec_data by lane, cclk at the centre
   +--------------------------------------------------------------------------+
   | AcA W  lane 0   AcA W  lane 1    engine    lane 2  W AcA   lane 3  W AcA |
   | rows over the partitions' north pins                      east pins here |
   |  +---------+      +---------+      +---------+      +---------+          |
   |  | u_lane0 |      | u_lane1 |      | u_lane2 |      | u_lane3 |          |
   |  +---------+      +---------+      +---------+      +---------+          |
   | south strip: port buffers                                                |
   +--------------------------------------------------------------------------+
             south edge: each lane's samples under its partition

   A: capture bank.  c: capture channel with the capture writer.
   W: weight bank.

.. list-table:: Outline (estimates)
   :header-rows: 1

   * - item
     - size
   * - partition core
     - about 88.8 x 177.7 um
   * - partition outline, with a 1.08 um core margin
     - about 91.0 x 179.8 um
   * - partition pitch
     - a multiple of 1.728 um, leaving a channel of 8 to 10 um
   * - strip from the die edge to ``u_lane0`` and ``u_lane3``
     - 5.184 um
   * - strip from the south die edge to the partitions
     - 5.4 um
   * - core margin of the top
     - 1.08 um
   * - band, from the partitions to the north die edge
     - about 50.4 um
   * - die
     - about 402.0 x 235.6 um (1.71 to 1)

The outline follows from the cell counts, and first synthesis sets it (Outline
and utilization). The partition pitch of 1.728 um is a multiple of the site
and of the M1, M3, M5 and M7 track pitches, so all four copies meet the tracks
alike.

Rows narrower than 14 um get no taps. The channels between partitions and the
strips at their sides are narrower, so their rows are removed and they carry
routing only. The south strip keeps its rows for the lane ports' buffers.

Macro placement
~~~~~~~~~~~~~~~

Each lane's macros stand against the north edge of the core, above the lane's
partition. Lanes 0 and 1 keep them on the west side of their column and lanes
2 and 3 on the east side, which leaves the middle of the band to the engine.
The macros carry their pins on one long edge (M4).

.. list-table::
   :header-rows: 1

   * - macro
     - place in the lane's group
     - pins face
   * - outer capture bank
     - outer end of the column
     - the capture channel
   * - inner capture bank
     - across a 17.28 um capture channel from the outer bank
     - the capture channel
   * - weight bank
     - back to back with the inner capture bank, 0.864 um apart
     - the lane's logic

The capture channel holds 14 um of tapped rows plus the row halos, and the
capture writer and its hold buffers are placed there, between the two banks that
it writes. The weight bank faces the lane's logic, which keeps the accumulate
loop short. Lanes 0 and 1 use MY for the outer capture bank and the weight
bank and R0 for the inner capture bank, and lanes 2 and 3 the mirror of that.
A soft placement blockage in front of each macro's pin edge keeps room for the
hold buffers that each SRAM input needs at both corners.

The groups leave three logic regions in the band. Lane 0's logic lies between
the first two groups and lane 3's between the last two. The middle region holds
lane 1's logic at its west end, lane 2's at its east end, and the engine and
the weight update between them. The engine may spread into the side regions.
Below the groups a strip of full-width rows runs over the partitions, where the
top's registers for the partition ports sit above their pins. Capture-bank
reads and accumulate bursts are registered at both ends of each crossing of
the band, and they cross the macros on M5 to M7, because the macros block M1 to
M4 only.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - layer
     - placement
   * - partition
     - south
     - M5
     - ``rclk`` and ``rrst_n`` at the centre, ``lane_data[119:0]`` to the
       west of them and ``lane_data[239:120]`` to the east
   * - partition
     - north
     - M5
     - from west to east: ``dec_*``, ``dsk_*``, ``cclk`` and ``crst_n`` at
       the centre, ``wt_*`` and ``node_id``, ``cap_*``
   * - partition
     - east
     - M4
     - scan inputs and controls at mid height, ``rgclk``, ``rgrst_n`` and
       the ring inputs at about three quarters of the height
   * - partition
     - west
     - M4
     - scan outputs at mid height, ring outputs at the height of the ring
       inputs
   * - top
     - south
     - as the partition pin
     - each lane pin directly under the ``u_laneN`` pin that takes it
   * - top
     - north
     - M5
     - ``cclk`` at the centre with ``crst_n`` and ``dec_valid`` beside it,
       lane N's 40 bits of ``dec_data`` above lane N's logic, between its
       weight bank and the centre
   * - top
     - east
     - M4
     - ring, ``rgclk``, ``rgrst_n`` and scan, in the rows between
       ``u_lane3`` and the macros above it

Each lane bus runs straight up from the die edge into its partition across
the south strip. Inside the partition the input register and the eight buffer
entries fill the south rows behind the pins. The gap at the centre of the bus
leaves a free column for the write pointer, the read pointer's synchronizer
and the read side's synchronizer of the write pointer. Those registers are kept
in one small placement region there, at the boundary between the ``rclk`` area
and the read side. This keeps each Gray pointer bit to a wire of a few
micrometres, well inside the crossing bound.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply
   * - partition
     - M1 to M6
     - rails on M1 and M2, straps on M5 and M6, supply pins on M6
   * - top
     - M1 to M7
     - rails and an M5 and M6 mesh in the band, M7 straps over the die, which
       are the supply pins to the chip
   * - SRAM macros
     - block M1 to M4
     - supply pins on M4, joined to the M5 straps over each macro

Clock trees
-----------

``cclk`` enters at the centre of the north edge. The top's tree runs down the
middle region into the strip above the partitions and branches east and west
there, in a balanced pair of branches to the four partitions' ``cclk`` pins.
Inside a partition the tree is built from the north pin. The top's sinks
are delayed to the window of the partitions' leaves. The budgets below hold at
the slow corner, and the flat timing across the hierarchy is the final check.

.. list-table:: ``cclk`` budget (ps)
   :header-rows: 1

   * - segment
     - insertion
     - skew
   * - top port to the four partition pins
     - 230 to 250
     - 20
   * - partition pin to its leaves
     - 300 to 350
     - 50
   * - partition leaves from the top port
     - 530 to 600
     - 70
   * - top leaves from the top port
     - 550 to 630
     - 80
   * - every leaf, as required
     - 650 at most
     - 120

The union of the two windows spans 530 to 630 ps, which leaves 20 ps against
each limit.

``rclkN`` runs from its pin on the south edge to the partition's pin straight
above it, and the top adds no buffer. The partition's tree serves the input
register, the buffer entries, the write pointer and the read pointer's
synchronizer, all in the south area. It is built to a skew of 60 ps and an
insertion of 370 ps, keeping 10 ps for the top's wire.

``rgclk`` enters on the east edge. Its tree reaches the ring master, the top's
handshakes and the four partitions' ``rgclk`` pins within 50 ps of one another.
Each ring hop is registered on both sides at 200 MHz. Setup has nanoseconds of
slack, and only hold needs repair at the hops between partitions.

The shift mode uses the same trees at 100 MHz. Its timing is checked at both
corners like ``func``.

Ring path
~~~~~~~~~

The ring enters on the east edge, passes the ring master's node and goes into
``u_lane3`` on its east edge. It leaves each partition on its west edge and
crosses the channel into the next one, through ``u_lane2`` and ``u_lane1`` to
``u_lane0``. The ring pins of a partition sit at one height on both edges, so
each hop runs straight over its channel. From ``u_lane0``'s west pins the ring
climbs the west strip into the band, returns east through the band to the ring
master near the east pins and leaves on the east edge. That return is about
400 um of buffered wire, a small part of the 5 ns period, and needs no
register on the way. The ring master registers the bytes once more before
they leave on ``ring_out``.

Power grid
----------

The static IR limit of 3% a rail is shared between the levels, because their
drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured from
   * - partition
     - 1%
     - its M6 supply pins to its cells
   * - top
     - 2%
     - the M7 supply pins to the partitions' M6 pins and to the top's cells
       and macros

The partition grid has followpin rails on M1 and M2 and straps on M5 (0.12 um,
at a 5.4 um pitch) and M6 (0.288 um, at a 10.8 um pitch), and brings its supply
out as M6 pins. With M5 at 10.8 um the first routed partition dropped 1.14% on
the rails between the straps (*First routed pass* in the run records). The top has the same rails and an M5 and M6 mesh at a 5.4 um pitch in the
band. Its M7 straps (0.544 um at a 10.8 um pitch) run north to south over the
whole die, land on the partitions' M6 pins and on the band's M6, and are the
supply pins to the chip. The top uses nothing above M7, as the requirements
ask. Each SRAM's M4 supply pins are joined to the M5 straps over the macro.

The 64x64 macros draw their current at their centres over 234 um2, the densest
load in the band. Each gets M5 straps on every M4 bar (1.08 um pitch), and the
band's M6 straps run on over the macro and join them, so that its current
reaches the nearest M7 strap of each rail wherever the macro stands between
the M7 pairs. A macro is 8.36 um wide and the pairs stand 10.8 um apart, so
M6 straps of the macro's own that end at its edges can miss a rail. The
static drop at the weight banks is 1.78% in the release and 1.80% in the
derivative (*Second repair pass* in the run records). Each lane's
macro group also moves until its weight bank's centre lies under one of the
chip's M9 straps, which run north to south every 43.2 um from x = 16.2 um and
feed the chip's M8 straps, where it still fits beside the other groups. Lanes 0 to 2
move by 0.4, -6.0 and 9.5 um, and lane 3's bank stays 2.9 um west of its strap,
because its group ends at the core's east edge.

For the analysis each 256x64 macro draws 4 mW and each 64x64 macro 3 mW,
44 mW in the band in all, 11 mW of it over each lane. The logic's share comes
from the workload run. The top is not fed along every M7 strap. The chip's M8
straps cross it, and we take one of each rail every 10.8 um, VSS from
y = 2.7 um and VDD 5.4 um above, so each rail is fed at the crossings of its
M7 pins with those lines, 23 points on each strap. ``flow/scripts/feed_points.py`` writes these
points into the sign-off configuration from the built grid (``make
top-feed``), and CI checks that they match it.

Derivative at 1.7 to 1
----------------------

Release 1.1 stands on a 1.50 to 1 die. The chip's slot for the block is about
1.7 to 1, so we are preparing a derivative with the same function, partitions,
pin edges and layer plan. It was first tried on 397.440 x 235.440 um (1.69 to
1, 93,573 um2, the release's area), with a band 61.56 um tall and a strip
22.464 um wide east of the partition row. The sections below show why that
band cannot hold the top. The derivative then stood on 414.720 x 243.540 um
(1.70 to 1, 101,001 um2, run O6), and after the recovery of section Area
recovery it stands on 395.280 x 238.950 um (1.654 to 1, 94,452 um2, run O9d),
with a band of 67.23 um above the 166.320 um partitions and an east strip of
25.488 um.
``make DERIVATIVE=1`` builds it from its own design description, layout
settings and sign-off configuration in a build folder of its own, and the
release stays the default.

Demand and supply
~~~~~~~~~~~~~~~~~

Every east-west route of the top runs in the band, because over the partitions
the top has only M7, which runs north to south. Where a line crosses a lane's
SRAM group, M2 and M4 are blocked by the macros for 42 um of the band's height,
so only M6 and the rows below the macros carry the traffic. The table gives the
nets whose pins lie on both sides of a line through lane 1's SRAM group
(x = 140 um) and the free horizontal tracks on that line (M2, M4 and M6 less
the supply straps and the tracks under the macros), from *Band demand at 1.7:1*
in the run records.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - nets across
     - free tracks
     - nets per track
     - global route
   * - T8 (release)
     - 1.50 to 1
     - 940
     - 2,547
     - 0.37
     - converged
   * - O4a
     - 1.69 to 1
     - 964
     - 1,756
     - 0.55
     - 2,491 tracks over, stalled
   * - O4b
     - 1.69 to 1
     - 968
     - 1,756
     - 0.55
     - 13,759 tracks over, stalled

To cross at the release's ratio the demand at a lane group must fall by a
third, to about 650 nets. We aim at half, about 480, for margin. At the O4a
line half of the demand is the engine's own wiring (474 nets), because the
engine fills the band from lane 1's group to lane 2's and spills over both.
The engine's links to the lanes add 151 (capture reads 89, accumulates 37,
weight streams 25). Merge, alignment, status, resets and scan add the rest.

Status at its source
~~~~~~~~~~~~~~~~~~~~

In the release the ring master takes every lane's current weights from the
engine's copy, a bus of 480 bits from the middle of the band. In the
derivative the ring master rebuilds each lane's current set from the weight
stream that loads the lane (``wt_valid``, ``wt_data`` and ``wt_commit``, 10
bits a lane), in a ``rxeq_weight_copy`` for each lane, and it sits in the east
strip beside the ring ports and ``u_lane3``'s ring pins. The update sends a
set in parameter order, so the copy shifts the writes in and takes the set at
the commit, with a write of the commit's own cycle included, as the interface
allows both in one cycle. The copy costs 960 registers. A status read returns a
set at most one handshake round old, as before. Like the engine's copy in the
release, the set register has no reset. A loaded flag a lane, cleared by the
core reset and set by the first commit, holds the copy's output at 0 until
then, which is the registers' reset value (review finding D7). The flag is
control state, so the datapath register keeps the project's rule of no reset,
and a reset of the 120-bit register would cost about as much logic and a
reset-time opening of its clock gate.

This removes about 440 nets from the east half of the band. Run O4b measured
it: the demand at the lane groups stayed at about 960 nets, and the overflow
moved from lane 1's group to lane 2's. The status bus was not what limits the
band.

Training tiles
~~~~~~~~~~~~~~

The first step considered moves each lane's training path into its own
column, so that records, weight sets and accumulates never leave it. A tile holds the lane's
capture writer and banks, a record reader, an engine of its own, the lane's
group sums and bursts, the weight bank controller, the weight update and the
lane's weight sets with the stale check. The alignment control, the merge
control and the ring master stay shared.

A tile's engine runs at a quarter of the shared engine's rate. It takes a
record in 12 phases of two window positions, where the shared engine takes 4
phases of six positions and serves the four lanes in turn. The weight set's
number comes in a record's last beat, so the tile reads the next record's four
beats into a second record register of 256 bits while the current record runs
its phases. A record then takes 16 cycles in steady state, a bank drains in
64 x 16 = 1,024 cycles and the hand-over keeps its 60 cycles. Without the
second register a record would take at least 17 cycles and a bank 1,088,
longer than the 1,084 that a lane takes to fill the other bank. The group of 16
fresh records, the burst, the fold after ``UPD_GROUPS`` groups, the accumulate
loop of 6 cycles with its bypass, the 20 symbols a valid cycle and the latency
bound do not change.

A tile commits a new set some cycles later than the shared engine, so the lane
switches later and the records of the next groups differ. The sets follow the
same rule from the records that reach each group, but they are not those of the
release. The testbench predicts each set from record runs at every start that
its switch window allows, so it does not depend on the commit's cycle. The
interface's Training section will say that each lane's engine processes one of
the lane's records every 16 cycles, and its bound on unread records of an old
set will be worked out again for the tile's pipeline.

.. list-table:: Estimates (cells at synthesis; release units synthesized alone, no timing)
   :header-rows: 1

   * - unit
     - release
     - four tiles
   * - engine datapath (window positions, products, pairs)
     - 19,800 (6 positions)
     - 4 x 6,600 (2 positions each)
   * - record reader, weight sets and stale check
     - 5,600
     - 4 x 1,800
   * - group sums and bursts
     - 7,200 (one adder)
     - 4 x 2,200 (an adder each)
   * - second record registers
     -
     - 4 x 330
   * - training path in all
     - 32,600
     - 43,700
   * - top
     - 70,214
     - about 81,300

At O4a's line through lane 1's group 339 of the 964 nets are not the engine's
or its links, and a tile adds about 50 for its stream to the weight copy, its
controls and its status, so about 390 remain, 40% of today's. That holds only
where a lane's own record stream and ``cap_*`` do not cross its own SRAMs, so
the tile's engine stands on the side of the lane's logic. The bar is 650 nets
at every line through a group, measured on the tiles' placement.

The tiles cost about 11,100 cells, 2,050 um2 at the released top's 0.184 um2 a
cell, and area is the derivative's real limit. O4a placed the release's cells
at 80.5% of the 61.56 um band, counted as the floorplan check does (the band's
cells and SRAMs over the band), with the ring master's 886 um2 in the strip.
The release's band alone holds the same cells at 70.2% (the same check on T8), and the top's target
is 66%. For 66% the band must shed about 3,470 um2 of cells before the tiles
and about 5,500 um2 with them, more than 40% of what it holds. The tiles do not
reach that by themselves. A derivative needs them together with that much less
cell area in the band, by smaller units or by logic that the data flow lets
into the strip.

Paired engines
~~~~~~~~~~~~~~

The tiles take the engine out of the lane groups at the price of a third more
datapath, which the band has no room for. Two engines, one for lanes 0 and 1
and one for lanes 2 and 3, do the same at the datapath's present size, and
they are the next step.

Each engine runs at half the shared engine's rate. It takes a record in 8
phases of three window positions (the shared engine: 4 phases of six) and
serves its two lanes in turn, one record every 8 cycles. Each lane gets one
record every 16 cycles, as before, so a bank drains in 1,024 cycles and the
engine's load is 94.4%, that of the shared engine over four lanes. A record's
four beats are read in the first four cycles of its 8-cycle slot, while the
record before it runs its phases, and the first three beats wait in the beat
registers as they do today, so no second record register is needed. The
three positions of a phase feed three position slots and one gradient unit for
three neighbouring positions, which replaces the shared engine's pairs. Slot k
of phase c takes layer-1 position m = 3c + k - 1. The window and error lines
are registers of their own, which move by three positions a phase with zeros
behind them, so positions past the record see zeros, as in the shared engine. The
group sums, bursts, folds, the accumulate loop and the weight sets are those of
the shared engine for two lanes each.

The lanes' SRAM groups are placed by pairs. Lane 0's stands at the west end of
the band and lane 1's on the east side of its column, with their engine
between them, and lanes 2 and 3 the same way. Each lane's ``dec_data`` pins
stand above the lane's logic. Lines through the middle groups then carry
no link between the other pair's engine and its lanes. They still carry each
lane's own read stream, which runs from the writer in the group's channel past
the inner bank, the controls and status on their way to the ring master, and
whatever part of an engine does not fit between its groups (D9, D10). Run O5
measures them.

.. list-table:: Estimates (cells at synthesis)
   :header-rows: 1

   * - unit
     - release
     - two engines
   * - engine datapath
     - 19,800 (6 positions)
     - 2 x 9,900 (3 positions each)
   * - record reader, weight sets and stale check
     - 5,600
     - 2 x 3,000
   * - group sums and bursts
     - 7,200 (one adder)
     - 2 x 3,950 (an adder each)
   * - training path in all
     - 32,600
     - 33,700
   * - top, with the status copy of O4b
     - 73,376 (O4b)
     - about 74,500

The band stays about as full as O4a's, about 81% against the top's 66%
(D8). The pairs answer the routing demand, not the area. Run O5 measured both
(*Band demand at 1.7:1*). Its global route starts at 43,806 tracks of overflow
against O4a's 107,692 and ends at 324, and the middle of the band carries 373
nets against 1,116. The band holds the top at 82.2%, however, and the repair
after global routing finds no room for the buffers that setup and hold need
(6,386 setup and 3,228 hold endpoints, cells at 90.2% of what can be
legalized). At the release's band density of 70.2% a 1.7:1 die would be about
414 x 243.5 um (100,800 um2), above the goal of 94,500 um2, so within the goal
the band must hold about 2,900 um2 less cell area, a fifth of its cells. We
found no unit of that size that the function lets go. Run O6 built that die,
414.72 x 243.54 um (101,001 um2), with a band of 69.66 um: it routes with no
router violation, and its sign-off passes every check of layout, timing,
grid, equivalence, coverage and the testbench (setup +5.62 ps, hold +9.98 ps,
static drop 1.53%). Its area is 6.9% over the goal, and the testbench
catches 24 of 30 mutants on its draw against the bar of 26. The goal is the
specification's utilization applied to the design and holds at any aspect
ratio, so section Area recovery takes the area back. The
interface's Training section will say that each engine takes
full banks from its two lanes in turn and processes one record every 8 cycles,
and its bound on unread records of an old set will be worked out again for
the engine's pipeline. As with the tiles, the sets are not bit for bit those
of the release (D2).

We did not take one engine on a pipelined lane bus. A bus carries one read
stream where two lanes' streams meet at the engine's flanks, but across lane
1's group lane 0's stream already runs alone, so the bus removes nothing there.
One accumulate stream for four lanes would also make the lanes' bursts wait
for each other, which the interface excludes.

Area recovery
~~~~~~~~~~~~~

O6 routes at 1.70 to 1, but on 101,001 um2 against the goal of 94,500 um2.
The goal is the specification's utilization (partitions at 72%, top at 66%)
applied to the design, and it does not depend on the aspect ratio. At 1.7 to 1
part of the top's area becomes a strip east of ``u_lane3``, which O6 used for
the ring master alone. We therefore measured where the top's area goes
(*Top area audit* in the run records) and recover it at its causes, and we use
the east strip for the logic whose data flow lies there.

The audit shows that registers are about half of the top's placed cell area,
and that most of them hold state that the function needs: weight sets, group
sums, accumulator pipelines and the merge FIFOs' words. Three items are
implementation choices that the function does not need.

.. list-table:: Recoveries (cells and registers at synthesis, area as placed, estimates)
   :header-rows: 1

   * - item
     - change
     - registers
     - um2
     - region
   * - merge FIFO depth
     - 20 words a lane instead of 24 (below)
     - -656
     - -270
     - band, lane 3 in the strip
   * - engine weight staging
     - the incoming set shifts into the lane's previous set, which no record
       needs while a set streams (below)
     - -464
     - -190
     - band
   * - capture write data
     - one write-data register for both of a lane's capture banks, which are
       never written in one cycle
     - -256
     - -95
     - band
   * - status copy reset (D7)
     - a flag per lane holds ``WEIGHT_N_k`` at its reset value of 0 until the
       lane's first commit
     - +4
     - +45
     - strip
   * - lane 3's merge FIFO, alignment detector and weight update
     - placed in the east strip (below)
     -
     - about -700 from the band
     - strip

We also looked at the engine's group snapshot, which holds a closed group for
its burst while the lane's next group sums. Only part of it could go if the
next record of the lane always came a slot later, but a lane whose partner
delivers nothing is served in every slot, and its next record changes the sums
one cycle after the group closes. The snapshot stays. The ring master's
status copy was measured in O4b and stays too. It lies in the strip, which
has room.

**Merge FIFO depth.** The 24 words of *Merge FIFO depth* add a wander share of
5 words to a drift share of 16. The two serve different cases. In the field the
lanes share one long-term rate and wander against each other, and nothing
drifts. In the specification's simulation the lanes run at distinct static
offsets for under 40,000 cycles, with no wander beyond the testbench's small
one (20 ppm over 7 us, about 22 ps). A run that must avoid a merge restart
meets one case or the other. The review added one word for a deskew that is a
word off (a measured lead of 33 is loaded as 32, D14), so the depth is
2 + 1 + 1 + max(5, 16) = 20 words: idle-cycle differences, write to pop, the
deskew's rounding and the drift. At 400 ppm between two lanes 16 words last
about 42,350 cycles.

**Engine weight staging.** Each engine kept a next set for each lane, which
took the stream until the commit moved it into the current set. A set streams
after a fold, and at least 172 of the lane's records are read between a
commit and the next fold (12 groups less the records read before the fold's
commit), while at most 132 records of the previous set were waiting at the
commit (*Update interval minimum*). No record of the previous set is therefore left
when the next set streams, so the stream goes into the previous set's register
and the commit swaps the two. From the first write until the commit the
previous set's number matches no record, so a record of it would be discarded
and counted as stale instead of being computed with a partly written set.

**East strip.** The ring and scan ports lie on the east edge, and so do
``u_lane3``'s ring pins, so the ring master stands in the strip. The strip is
the east end of ``u_lane3``'s column, and its north end meets the band's lower
rows below lane 3's SRAM group. Lane 3's merge FIFO, alignment detector and
weight update work on the partition's north pins (``dec_*`` and ``dsk_*`` at
the west end of that edge, ``wt_*`` in its middle) and on ``dec_data`` above
the lane's logic, so they are the lane's own units, but their pins lie 60 to 90
um west of the strip. Their wires run east along the band's lower rows, which
the SRAMs do not block. O7d measured the cost: 876 and 942 nets cross lines
through lane 3's SRAM group (x = 340 um, across its banks, and x = 360 um,
along its capture channel), 2,520 and 3,861 free horizontal tracks there, and
the layout routes with no router violation. No unit of another lane goes into
the strip, and the floorplan check holds every register in it to the ring
master and lane 3.

.. list-table:: Floorplan at the goal (estimates from O7c and the recoveries)
   :header-rows: 1

   * - item
     - value
   * - die
     - 395.280 x 238.950 um, 1.654 to 1, 94,452 um2
   * - band, including the 1.08 um margin
     - 67.23 um (245 rows of cells), the tallest that 1.65 to 1 allows within
       the goal over the 166.320 um partitions
   * - east strip, from ``u_lane3`` to the die edge
     - 25.488 um
   * - band rows, as the floorplan check counts them
     - 25,146 um2, of which the SRAMs hold 6,554
   * - band as placed, O6's RTL with lane 3's units in the strip (O7c)
     - 75.4%
   * - band as placed, with the recoveries
     - about 73%
   * - east strip as placed, with the recoveries
     - about 53%
   * - top over band, south strip and east strip
     - about 66.8%

Run O7e built this floorplan with all the recoveries. Its band holds 73.6%,
the east strip 51.6% and the top 67.0% over all three regions (66.97% by the
utilization check), and it routes with no router violation. Its sign-off
ends ``SIGNOFF OPEN``, open only on the mutants of the derivative's own
draw (24 of 30 against 26, listed): setup +13.7 ps, hold +9.2 ps, static
drop 1.90%
(*Area recovery at the goal* in the run records).

The strip's figure includes lane 3's units, which O7c placed there already,
so only the three RTL recoveries lower the band. It stays about three points
above the release's 70.2%. Run O7c placed O6's RTL on this die at 75.4% and
routed it with no router violation, setup -17.3 ps and hold +10.1 ps after
repair, and O7d, with the engine's staging gone, at 74.6% with setup +0.8 ps
and hold +10.0 ps. A band at about 73% therefore routes and repairs. A die of
the goal's area at 1.70 to 1 (400.7 x 235.7 um) has a band of 61.8 um, which
would hold the same cells at about 77%, so we take the lowest ratio that the
outline allows. The other figures of the function do
not change.

.. list-table::
   :header-rows: 1

   * - figure
     - after the recoveries
   * - ppm simulation, distinct static offsets up to 200 ppm, under 40,000
       cycles, word-aligned, no merge restart
     - 16 words of drift share, about 42,350 cycles, with a word for the
       deskew's rounding
   * - elastic-buffer read to decision, 16 cycles plus the deskew
     - unchanged: the lane pipeline and the merge's write-to-pop path are the
       same, and only the FIFO's capacity changes
   * - one record per 16 valid cycles a lane
     - unchanged
   * - accumulates every cycle, back to back, loop of 6 cycles
     - unchanged: the bank controller is the release's
   * - 20 symbols a valid cycle
     - unchanged

Derivations
-----------

Idle-cycle share
~~~~~~~~~~~~~~~~

A lane delivers 26.5625 GSa/s and the read side can take 20 samples in each
core cycle, 28.125 GSa/s. The ratio is 17/18, and one core cycle in 18 carries
no word.

.. list-table::
   :header-rows: 1

   * - case
     - idle share
   * - nominal rates
     - 5.56%
   * - lanes 200 ppm fast against ``cclk``
     - 5.54%
   * - lanes 200 ppm slow against ``cclk``
     - 5.57%

The read side is therefore faster than the write side in all cases, and rate
offsets do not build up in the elastic buffer.

Elastic-buffer depth
~~~~~~~~~~~~~~~~~~~~

The write side sees an entry as in use from the edge that writes it until the
returned read pointer shows it free. The longest such time, at worst clock
phases, follows the pointer round trip.

.. list-table::
   :header-rows: 1

   * - step
     - time (ps)
   * - write pointer to the first ``cclk`` synchronizer stage
     - 450
   * - capture by the first stage, worst phase
     - 711
   * - second stage
     - 711
   * - lower half read
     - 711
   * - upper half read, read pointer steps
     - 711
   * - one cycle late when two entries become visible together
     - 711
   * - read pointer to the first ``rclk`` stage
     - 450
   * - capture by the first stage, worst phase
     - 1,506
   * - second stage
     - 1,506
   * - total
     - 7,467, or 4.96 ``rclk`` periods

An entry is therefore held for at most five write cycles, and five entries are
in flight at worst. We use eight. The remaining three entries absorb 4.5 ns of
wander by which the recovered clock can run ahead of its mean phase before the
write side sees the buffer full. Rate offsets cost nothing (Idle-cycle share).
Eight is also the size that a 4-bit Gray pointer addresses with one bit to tell
full from empty, and the next size up would double the 1,920 storage flops.

Latency split
~~~~~~~~~~~~~

The bound of 16 cycles plus the deskew is shared as 12 cycles for the partition
and 4 for the top. The partition's stages are the plan for the RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - upper half read into the window register
     - 1
   * - layer 1: products, tap sum with bias, shift and clip
     - 3
   * - layer 2: products, sum over 3H taps with bias
     - 3
   * - slicer and error
     - 1
   * - symbol shifter
     - 1
   * - deskew line at a delay of 0 and output register
     - 1
   * - spare for the RTL
     - 2
   * - partition
     - 12
   * - top: merge FIFO write
     - 1
   * - top: pop into the output register
     - 1
   * - top: wait for other lanes' idle cycles
     - 2
   * - top
     - 4

Entries become visible to a read side every 2 or 3 cycles, since an ``rclk``
period is 2.12 core cycles, and synchronizer resolution can move one of them by
a cycle. A lane therefore idles at most 2 cycles in a row, and a word waits at
most 2 cycles for the other lanes' words. Longer waits come from wander and
drift, and *Interface of muharraq-rxeq*, section Latency, counts them with the
deskew.

Deskew range
~~~~~~~~~~~~

The requirements ask for up to 32 words of deskew. The alignment counts how far
a lane is ahead, from 0 to 32 words, which gives 33 values, and ``dsk_delay``
has 6 bits.
A word delayed by D leaves in the cycle in which the D-th later word enters, so
the line holds D + 1 words at once and needs 33 entries for D = 32, with no
write-through from the entering word. At 40 bits an entry the line is 1,320
flops a lane. Together with the symbol shifter it corrects any skew from 0 to
659 symbols.

Merge FIFO depth
~~~~~~~~~~~~~~~~

A lane delivers 1.328 G words/s, 0.944 words a core cycle. Two lanes whose
rates differ by 400 ppm (one at +200 and one at -200 ppm) drift apart by
3.78 x 10^-4 words a cycle.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - one word of drift per 400 ppm
     - 2,650 cycles
   * - drift in 40,000 cycles
     - 15.1 words
   * - cycles until 16 words of drift
     - 42,350

.. list-table::
   :header-rows: 1

   * - FIFO share
     - words
   * - idle-cycle differences between lanes
     - 2
   * - write to pop
     - 1
   * - wander between lanes (about 3.8 ns)
     - 5
   * - drift between distinct lane rates
     - 16
   * - total
     - 24

In the field the lanes share one long-term rate and the drift share stays
unused. It lets the ppm simulation run lanes at distinct static offsets for
under 40,000 cycles without a merge restart. A longer run at such offsets
overflows the leading lane's FIFO, and the merge restarts as specified.

The derivative's FIFOs hold 20 words. Wander and drift do not meet in one run
that must avoid a restart. In the field the lanes wander against each other at
one long-term rate and do not drift. The ppm simulation sets distinct static
offsets, and its wander of 20 ppm a lane moves a lane by well under a word. One
share of 16 words then serves either case. A measured lead of 33 is loaded as
32, so a lane can start a word deeper than its true lead (D14), and the depth
is 2 + 1 + 1 + max(5, 16) = 20 words. The ppm simulation's drift run on the derivative's RTL
(``tests/ppm/run.sh`` with the derivative's design description) passes. It
measured a largest fill of 16 words, on the lane at +200 ppm in cycle 37,390,
whose wait grew from 25 to 40 cycles. The same run with 16-word FIFOs fails.

Engine throughput
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - records of one lane
     - one per 16.94 cycles (16 valid cycles at 17/18)
   * - fill time of a bank of 64 records
     - 1,084 cycles
   * - engine rate over the four lanes
     - one record every 4 cycles
   * - drain time of one lane's bank
     - 64 x 16 = 1,024 cycles
   * - time left for the hand-over of a bank
     - under 60 cycles
   * - engine load
     - 94.4%

The fill time is the same within a cycle at 200 ppm. The engine must drain a
bank before the lane fills the other one. Its hand-over from one bank to the
next, including the first read through the band's pipeline registers, must take
fewer than 60 cycles.

At H = 2 a record needs 516 multiplies: 132 to recompute layer 1, 120 for the
layer-2 weight gradients, 132 for the deltas and 132 for the layer-1 weight
gradients. At one record every 4 cycles this is about 130 multipliers.

The engine sums each parameter over a group of 16 of a lane's records and
issues one accumulate a parameter a group. A lane's bank port then carries 15
accumulates in 256 cycles while its bank drains, instead of 15 a record.

Accumulate loop
~~~~~~~~~~~~~~~

An accumulate reads its word, adds and writes it back through the two-port
weight bank. Back-to-back accumulates on one word make this a loop that
pipelining cannot remove. We keep it to 6 cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - c
     - address and value registered at the controller
   * - c + 1
     - macro read, data out about 0.24 ns after the edge (typical view with
       the 10% derate, an estimate)
   * - c + 2
     - read data registered beside the macro, hit compare against the
       accumulates ahead
   * - c + 3
     - bypass select and 64-bit add
   * - c + 4
     - sum registered at the write port
   * - c + 5
     - macro write, the word readable from c + 6

A later accumulate on the same word that reads before c + 6 takes the sum from
the bypass. The bypass therefore covers the four younger accumulates whose
reads miss the write. The only single-cycle feedback is the add with its bypass
select, which has most of the 711 ps period.

Parameter count
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - parameters
     - count
   * - layer-1 weights, 3 taps a hidden channel
     - 3H
   * - layer-1 biases
     - H
   * - layer-2 weights, 3 taps a hidden channel
     - 3H
   * - layer-2 bias
     - 1
   * - total
     - 7H + 1 (15 at H = 2, 8 at H = 1)

A lane's 64-word bank holds up to 32 parameters (*Interface of muharraq-rxeq*,
section Training), which fits both values of H.

Weight fan-out and replicas
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each weight bit drives one partial-product gate per bit of the other operand in
each multiplier of its tap. A single register for 132 or 160 loads would need
a buffer tree that costs a large part of the cycle. Each weight is therefore
replicated at about 24 gate inputs a copy, and each copy is placed beside its
multipliers.

.. list-table::
   :header-rows: 1

   * - item
     - layer 1
     - layer 2
   * - multipliers a weight
     - 22 positions
     - 20 positions
   * - bits of the other operand
     - 6 (sample)
     - 8 (activation)
   * - gate inputs a weight bit
     - 132
     - 160
   * - copies at 24 inputs
     - 6
     - 7
   * - weight bits at H = 2
     - 48
     - 48
   * - replica flops
     - 288
     - 336

The biases feed one adder input a position and are not replicated (24 flops).
With the shadow set of 120 flops the lane has 768 weight flops, about 800.

A layer's replicas load from the shadow set when the commit's first word
reaches that layer, which is up to 7 cycles after the commit while the lane
delivers and later while its read side is held. The shadow set must not change
in that time. The weight update guarantees this, because it writes a lane's
shadow set only in the next update. By the count under Update interval minimum,
at least 3 of the 12 groups before that update hold records computed with the
committed set in both layers, and those layers have therefore taken it.

Update interval minimum
~~~~~~~~~~~~~~~~~~~~~~~

The top keeps a lane's current and previous weight sets only. A record of set
s must therefore be processed before set s + 2 replaces them, which happens one
update interval after the fold that made set s + 1. Records of a lane are
processed in capture order, and at most two banks (128 records, 8 groups) wait
at any time. Around a fold a few more records are in flight.

.. list-table::
   :header-rows: 1

   * - records of the old set not yet processed at a fold
     - records
   * - both capture banks
     - 128
   * - in the partition's pipeline and on ``cap_*``
     - 1
   * - captured before the commit reaches the lane's words (weight send,
       commit and pipeline, about 35 cycles)
     - 3
   * - total
     - 132, within 9 groups

An interval of 9 groups would therefore be enough. We set the minimum at 12
groups (values below act as 12), which keeps 3 groups, about 810 cycles of
capture, for the bank hand-over and the group in progress at the fold. The
argument counts records and does not depend on timing. In time, a record waits
at most about two bank fill times, about 2,170 cycles.

Reset minimum lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset's minimum length is four periods of each clock that it clears
(*Interface of muharraq-rxeq*, section Clocks and resets, gives the values). Two
periods cover the synchronizer's two stages. The other two cover a clock whose
source stretches or drops a period around the reset, which a PLL or a recovery
loop can do at start-up. In ``shift`` the synchronizers are bypassed, and the
same four periods give the synchronous control resets several edges with the
port low.

No reset has to span another domain. The elastic buffer's hold sequence
stretches each side's reset by what the other side needs. Its 16-cycle hold
covers the held flag's way into ``rclk`` and the cleared pointer's way back.

.. list-table::
   :header-rows: 1

   * - step
     - func (ps)
     - shift (ns)
   * - two ``rclk`` synchronizer stages and one ``rclk`` edge
     - 4,518
     - 30
   * - two ``cclk`` synchronizer stages
     - 1,422
     - 20
   * - total
     - 5,940, or 8.4 ``cclk`` cycles
     - 50, or 5 ``cclk`` cycles

The 16 cycles give almost twice the time needed in ``func``. The hold also
lasts until the synchronized write pointer has read zero twice, which closes
the sequence whatever the clocks' phases.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area, tap cells included, plus the macro area,
over the core area. For a partition the core is its outline less the 1.08 um
margin. For the top the macros are the twelve SRAMs, and the core area is the
top's core less the partition row (the partitions, the channels between them and
the strips at their sides), which carries no rows for the top. The top's cells
are then counted over the band and the south strip, where they can be placed.

The figures below use the architecture's cell estimates and an average of
0.15 um2 a cell, which is our estimate for a multiplier-heavy ASAP7 mix with
about one scan flop (0.36 um2) in eight cells. Tap cells sit in each row at
20 um spacing. The top's count is the architecture's bottom-up 45,000 cells
plus about 5,000 for the 24-word merge FIFOs (2,560 more flops and their read
multiplexers), which came after that count.

.. list-table:: Partition
   :header-rows: 1

   * - item
     - estimate
     - as built (run L13)
   * - cells
     - 75,000
     - 55,143 at synthesis
   * - cell area
     - 11,250 um2
     - 9,633 um2 placed, with scan flops and port buffers
   * - tap cells
     - 115 um2 (about 3,900)
     - 71 um2
   * - core area at 72%
     - 15,790 um2
     - 13,545 um2, placed at 71.6%
   * - core
     - 88.8 x 177.7 um at 2 to 1
     - 82.512 x 164.160 um
   * - outline
     -
     - 84.672 x 166.320 um, 14,082.6 um2

.. list-table:: Top
   :header-rows: 1

   * - item
     - estimate
     - as built (run T13)
   * - cells
     - 50,000
     - 75,546 at synthesis
   * - cell area
     - 7,500 um2
     - 13,370 um2 placed
   * - tap cells
     - 117 um2 (about 4,000)
     - 118 um2
   * - SRAMs (8 of 702.2 um2, 4 of 234.1 um2)
     - 6,554 um2
     - 6,554 um2
   * - core area at 66% (band and south strip)
     - 21,470 um2
     - 30,198 um2, placed at 66.4%
   * - band height, including the 1.08 um margin
     - 50.4 um
     - 77.76 um
   * - die
     - about 400 x 241 um
     - 374.976 x 249.480 um, 93,549.0 um2

The die follows from the partition outline and the band. Its width is the four
partitions on a pitch of 93.312 um (54 times 1.728 um, the partition's
84.672 um plus an 8.640 um channel) plus a 5.184 um strip on each side:
2 x 5.184 + 3 x 93.312 + 84.672 = 374.976 um. Its height is the 5.400 um
south strip, the partition's 166.320 um and the 77.76 um band: 249.480 um.
374.976 x 249.480 um = 93,549.0 um2. The partition's height is the one that
places its netlist at 72%, and the band takes the rest of the die's height,
which places the top at 66%. The aspect ratio is 1.50 to 1, against the architecture's
1.7 to 1, because the top synthesizes to more than twice the cells first
estimated.

A die of 397.440 x 235.440 um (1.69 to 1) at the same area was tried three
ways (*Top outline at 1.7:1* in the run records). Its band is 61.6 um tall and
a 27.6 um strip opens east of the partitions. Logic in that strip is up to
150 um from the engine, and kept out of it, the band did not route: every
east-west route of the top runs in the band, since the top has only M7, north
to south, over the partitions. A fourth attempt with each lane's SRAMs in its
own column measured the limits (section Derivative at 1.7 to 1). The outline
therefore stays at 1.50 to 1.

The band height is sensitive to the average cell area. Each 0.01 um2 a cell
adds about 1.9 um of band, and the architecture's band of about 56 um
corresponds to about 0.18 um2 a cell. First synthesis gives the cell counts and
areas. We then size the partition core at 2 to 1 for 72%, and the band for 66%
over the resulting core width. The SRAMs need 42 um below the core margin, so
the band must stay at least 44 um tall. The floorplan check in CI holds the
placed utilization of both levels to 72% and 66%.
