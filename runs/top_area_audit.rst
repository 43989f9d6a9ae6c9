Top area audit
==============

The top's own logic holds 76,395 cells at synthesis in the derivative and
70,198 in release 1.1, against the plan's estimate of 50,000. This record breaks that
down by unit for the release's routed top (T8, ``build/rxeq_top``) and the
derivative's routed top (O6, ``build/derivative/rxeq_top``). It separates the
registers that the function needs from those the implementation added, and it
counts the cells that the flow added after synthesis. Nothing was rebuilt. The
figures come from each build's ``1_synth.v``, ``1_synth.registers.tsv``,
``6_place.def``, ``9_final.def`` and logs, with the platform LEFs and each
build's partition LEF.

Method
------

``scripts/unit_area.py`` reads a flat netlist or a DEF and prints cells,
flops and LEF area for each unit, with a row for every lane and engine when
``--instances`` is given. The units follow the hierarchy of the registers,
clock gates and SRAMs, which keep their names through synthesis. The merge
FIFOs (``u_merge.g_lane[n].u_fifo``), the alignment detectors
(``u_align.g_lane[n].u_detect``), capture writers, bank controllers, weight
updates, the engine's fetch, group sums, slots, gradient unit (pairs in T8,
triples in O6) and lines, the status copies
(``u_ring_master.g_copy[n].u_copy``), the ring handshake and node each form a
unit. Whatever else sits under ``u_merge``, ``u_align``, ``u_train`` and
``u_ring_master`` forms that module's control row. The resets and status
registers at the top form the top control row.

Unnamed logic takes the unit of the nearest named cells in its fan-out, by
majority at the least depth. Logic that reaches no named cell takes the unit
of its fan-in in the same way. A cell that the router's flow added is
recognized by its name: ``hold*``, ``load_slew*``, ``rebuffer*``, ``wire*``,
``max_length*``, ``remap*`` (logic rebuilt by the repair), and ties named
after the cell they feed. Each is attributed through the DEF's nets by the
same rule. Clock buffers, port buffers, scan buffers, taps and fill get rows
of their own. A cell with an unknown name, a pin without a direction, an
unplaced component or a DEF that ends inside a section stops the script with
exit 1. On O6's routed DEF cut at 40 MB it stopped with exit 1 and
``ends inside COMPONENTS``.

``--regions`` gives the utilization of the top's rows by region (see Regions).

Units
-----

Cells and flops at synthesis, with the plan's estimates. The plan estimates
only the engine (*Plan of muharraq-rxeq*, sections Training tiles and Paired
engines), the merge FIFOs' addition (section Outline and utilization) and the
status copy (section Status at its source).

.. list-table::
   :header-rows: 1

   * - unit
     - T8 cells
     - T8 flops
     - O6 cells
     - O6 flops
     - plan
   * - merge FIFOs (4)
     - 7,689
     - 4,340
     - 7,665
     - 4,340
     - about 5,000 for the 24-word depth (2,560 flops and read multiplexers)
   * - merge control
     - 72
     - 11
     - 74
     - 11
     - none
   * - alignment detectors (4)
     - 6,129
     - 1,056
     - 6,131
     - 1,056
     - none
   * - alignment control
     - 386
     - 120
     - 386
     - 120
     - none
   * - capture writers (4)
     - 2,433
     - 976
     - 2,432
     - 976
     - none
   * - bank controllers (4)
     - 8,346
     - 2,188
     - 8,309
     - 2,188
     - none
   * - weight updates (4)
     - 1,310
     - 444
     - 1,313
     - 444
     - none
   * - accumulate crossing (``u_train.g_lane[n]``)
     - 277
     - 140
     - 277
     - 140
     - none
   * - engine fetch (reader, weight sets, stale check)
     - 5,461
     - 2,493
     - 6,713
     - 3,138
     - 5,600 (T8), 2 x 3,000 (O6)
   * - engine group sums and bursts
     - 8,052
     - 3,329
     - 9,249
     - 3,596
     - 7,200 (T8), 2 x 3,950 (O6)
   * - engine datapath (slots, gradient unit, lines)
     - 24,776
     - 2,160
     - 26,102
     - 2,032
     - 19,800 (T8), 2 x 9,900 (O6)
   * - engines in all
     - 38,289
     - 7,982
     - 42,064
     - 8,766
     - 32,600 (T8), 33,700 (O6)
   * - status copies (4)
     -
     -
     - 2,016
     - 1,000
     - 960 registers
   * - ring handshake
     - 4,437
     - 1,400
     - 4,899
     - 1,400
     - none
   * - ring node and control
     - 637
     - 69
     - 636
     - 69
     - none
   * - top control and training control
     - 193
     - 100
     - 193
     - 100
     - none
   * - top in all (without SRAMs and partitions)
     - 70,198
     - 18,826
     - 76,395
     - 20,610
     - 50,000

Area in um2 by LEF footprint. "Routed" is the unit's own cells in
``9_final.def``, resized, with 1,491 (O6) and 933 (T8) fewer cells where the
repair rebuilt logic. "Added" is what the flow inserted and the rule
attributes to the unit.

.. list-table::
   :header-rows: 1

   * - unit
     - T8 synthesis
     - T8 routed
     - T8 added (cells, um2)
     - O6 synthesis
     - O6 routed
     - O6 added (cells, um2)
   * - merge FIFOs
     - 1,676.6
     - 1,990.2
     - 4,734, 375.6
     - 1,671.2
     - 1,989.3
     - 6,918, 551.5
   * - merge control
     - 9.0
     - 9.9
     - 29, 2.3
     - 9.0
     - 9.8
     - 63, 5.3
   * - alignment detectors
     - 787.3
     - 862.9
     - 287, 24.5
     - 787.5
     - 863.4
     - 1,095, 86.2
   * - alignment control
     - 58.0
     - 66.1
     - 121, 10.0
     - 58.0
     - 67.0
     - 211, 17.5
   * - capture writers
     - 395.7
     - 466.7
     - 2,058, 177.9
     - 395.7
     - 471.5
     - 3,629, 306.8
   * - bank controllers
     - 1,203.0
     - 1,358.9
     - 1,550, 121.5
     - 1,203.6
     - 1,358.2
     - 3,312, 257.0
   * - weight updates
     - 205.1
     - 236.8
     - 114, 9.5
     - 205.4
     - 237.6
     - 455, 36.3
   * - accumulate crossing
     - 47.2
     - 57.7
     - 99, 7.6
     - 47.2
     - 57.6
     - 230, 17.7
   * - engine fetch
     - 977.2
     - 1,157.8
     - 3,603, 293.2
     - 1,219.7
     - 1,443.9
     - 6,695, 540.0
   * - engine group sums
     - 1,555.4
     - 1,797.5
     - 4,946, 412.8
     - 1,672.1
     - 1,928.0
     - 6,270, 497.2
   * - engine datapath
     - 3,276.4
     - 3,393.3
     - 2,648, 267.1
     - 3,386.6
     - 3,447.2
     - 10,725, 962.3
   * - status copies
     -
     -
     -
     - 373.4
     - 446.6
     - 1,104, 91.7
   * - ring handshake
     - 647.5
     - 744.7
     - 725, 61.7
     - 666.3
     - 765.6
     - 1,627, 136.3
   * - ring node and control
     - 87.4
     - 93.3
     - 124, 10.2
     - 87.4
     - 93.4
     - 700, 59.6
   * - top and training control
     - 33.9
     - 40.3
     - 81, 6.3
     - 33.9
     - 40.1
     - 179, 15.1
   * - top units in all
     - 10,959.7
     - 12,276.1
     - 21,119, 1,780.1
     - 11,816.9
     - 13,219.5
     - 43,213, 3,580.5

The rest of the routed top is not attributed to a unit: the clock tree (T8
1,472 cells, 211.8 um2; O6 1,642, 241.6), port buffers (1,116, 81.4; 1,019,
74.3), taps (3,951, 115.2; 5,560, 162.1), scan buffers and ties (17 cells, about 1 um2, in
both), and buffers that reach no named cell in either direction (175, 17.0;
380, 38.2). The SRAMs are 6,554.2 um2 in both. The top's cell area by LEF at
synthesis equals the synthesis report's area less the partitions and SRAMs
(O6 11,816.9 um2).

Added cells by kind, over the whole top:

.. list-table::
   :header-rows: 1

   * - kind
     - T8 cells
     - T8 um2
     - O6 cells
     - O6 um2
   * - hold buffers
     - 14,563
     - 1,170.7
     - 16,828
     - 1,318.3
   * - repair after global route for slew, load and edges (``load_slew``)
     - 1,079
     - 89.1
     - 15,651
     - 1,270.7
   * - setup rebuffering (``rebuffer``)
     - 4,284
     - 402.6
     - 8,426
     - 729.2
   * - long wires (``wire``, ``max_length``)
     - 3
     - 0.4
     - 139
     - 19.5
   * - logic rebuilt (``remap``)
     - 1,103
     - 122.6
     - 2,287
     - 269.4

Registers by purpose
--------------------

We read each unit's RTL and sorted every register bit of
``1_synth.registers.tsv`` by its source name into function state, pipeline,
second copies and control. The area is that of the routed flops alone,
without the multiplexers and logic around them.

.. list-table::
   :header-rows: 1

   * - class
     - T8 flops
     - T8 um2
     - O6 flops
     - O6 um2
   * - function state
     - 5,356
     - 1,953.1
     - 5,770
     - 2,103.7
   * - FIFO drift share, used only by the ppm simulation
     - 2,624
     - 956.7
     - 2,624
     - 957.1
   * - pipeline registers
     - 6,289
     - 2,316.8
     - 6,648
     - 2,454.6
   * - second copies
     - 2,918
     - 1,064.9
     - 3,878
     - 1,414.0
   * - control
     - 1,639
     - 599.6
     - 1,690
     - 617.4

Merge FIFOs
~~~~~~~~~~~

Each lane's FIFO stores 24 words of 41 bits (the word and its marker flag),
984 flops, behind a one-hot write and read ring and a 24-way read multiplexer
into the 40-bit head register. The depth follows *Plan of
muharraq-rxeq*, section Merge FIFO depth: 2 words for idle-cycle differences,
1 from write to pop and 5 for wander need 8 words (328 flops a lane), and the
remaining 16 words are the drift share. In the field the lanes share one rate
and the drift share stays unused; it serves the ppm simulation at distinct
static offsets. These 2,624 flops (957 um2 of flops, plus their part of the
read multiplexer) are the largest single block of storage at the top that the
field function does not use. Each partition's deskew line already delays its
lane by up to 32 words (33 entries of 40 bits, 1,320 flops a lane, section
Deskew range). The head registers are 160 flops of pipeline, and pointers,
counts and flags 244 flops of control.

Repair added 6,918 cells (551.5 um2) to the FIFOs in O6 and 4,734 (375.6)
in T8, most of them hold buffers (4,251 and 3,991).

Status copy and ring handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

O6's ``rxeq_weight_copy`` holds 1,000 flops for the four lanes: the
committed sets (480), the sets being assembled from the stream (480) and the
registered stream (40). Both sets are second copies, because each lane's
current set is also held in its partition's shadow set and, in O6, in the
engine that serves the lane. O6 assembles every lane's stream twice, in the
status copy and in the engine's fetch (480 flops of ``next_weights`` in
each). The ring handshake holds the 678-bit status twice, as the held bus in
``cclk`` and as its copy in ``rgclk``. The held bus is the function's
crossing, and the ``rgclk`` copy (247 um2) is a second copy that a held bus
does not strictly need.

Bank controllers and capture writers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulate loop of *Plan of muharraq-rxeq*, section Accumulate loop, needs
address and value at the controller, the read data beside the macro and the
sum at the write port. These stages, with the addresses that travel along,
are 222 flops a lane (888 in all). The controller splits the 64-bit add into
two halves over two stages and keeps the last three results for the bypass,
which adds 225 flops a lane (900, 328 um2). The fold's old value is 64 flops
a lane, and each lane keeps its own registered copy of the step shift (6
flops). The bank controllers are 8,309 cells at synthesis in O6.

Each capture writer keeps a 64-bit write-data register for each of its two
macros, because the macros stand apart. One is pipeline and the other a
second copy (256 flops in all, 93 um2). The 64-bit read data register
(256 flops) is pipeline. The writers took 3,629 added cells in O6, 2,092 of
them hold buffers.

Engines
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - T8 flops
     - O6 flops
     - class
   * - current and previous weight sets
     - 928
     - 896
     - function
   * - sets assembled from the stream
     - 480
     - 480
     - second copy
   * - chosen set register
     - 112
     - 224
     - pipeline
   * - beat registers
     - 192
     - 384
     - function
   * - window and error lines
     - 254
     - 508
     - function
   * - read data and view registers, stream registers
     - 215
     - 308
     - pipeline
   * - stale count copy
     - 64
     - 64
     - second copy
   * - group sums (per lane 354)
     - 1,416
     - 1,416
     - function
   * - burst snapshot of the group sums
     - 1,416
     - 1,416
     - second copy
   * - partial sums and burst output
     - 400
     - 664
     - pipeline
   * - slots (products, activations, deltas)
     - 1,236 (6 slots)
     - 1,236 (2 x 3 slots)
     - pipeline
   * - gradient unit
     - 702 (pairs)
     - 484 (2 triples)
     - pipeline
   * - delayed lines (``x_e*``, ``err_e*``, ``b1_e1``)
     - 200
     - 268
     - pipeline

O6's two engines hold 42,064 cells at synthesis against the plan's 33,700,
and T8's one engine 38,289 against 32,600. The datapath is 6,302 cells over
its estimate in O6. The second engine doubles the beat registers, the
working lines and the chosen set, 558 flops beyond T8. The burst snapshot is
the largest second copy in the engines, 1,416 flops and 516 um2 in both
builds. The engines took 23,690 added cells (2,000 um2) in O6 against 11,197
(973 um2) in T8. The difference is mostly repair buffers in the datapath
(10,725 against 2,648).

Buffers added in the band
~~~~~~~~~~~~~~~~~~~~~~~~~

We followed every hold buffer forward to the first cells that are not added
buffers. A buffer whose chain ends at two kinds of pin counts under both.

.. list-table::
   :header-rows: 1

   * - hold buffers ending at
     - T8
     - O6
   * - scan inputs of flops
     - 12,039
     - 13,629
   * - data inputs of flops
     - 574
     - 1,190
   * - SRAM pins
     - 194
     - 1,335 (1,071 at the capture banks' ``wd_in``)
   * - logic
     - 2,018
     - 958

About 81% of O6's hold buffers, about 1,070 um2, sit on the shift paths of
the scan chains (83% in T8). In O6, 15,861 hold buffers sit in the band and 967
in the east strip. The SRAM pins took seven times T8's count, mostly at the
capture banks' write data.

The router flow's design repair after global routing found 17,393 nets
"into or over blocks that need sharper edges" in O6 against 969 in T8, and
inserted 16,081 buffers in 15,672 nets:

.. code-block:: text

   [INFO RSZ-9972] Found 17393 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 5603 instances.
   [INFO RSZ-0038] Inserted 16081 buffers in 15672 nets.

These are the 15,651 ``load_slew`` buffers, 1,270.7 um2. Of them, 14,572 stand
in the band, 988 in the east strip and 91 in the south strip.

Regions
-------

The partitions span y = 5.424 to 173.904 um in both builds, and ``u_lane3``
ends at x = 369.792 um. The core is the extent of the rows: (1.080, 1.080) to
(413.640, 242.460) um in O6 and to (373.896, 248.400) um in T8. The band is
the core's width above the partitions, the south strip the core's width below
them, and the east strip the core between x = 369.792 um and the core's east
edge, over the partitions' height. A cell or row belongs to the region of its
origin. The channels and the west strip have no rows in either build. We give
two measures. By rows, standard cells and taps are counted over the row area,
with the SRAMs out of both, because the rows stop at the SRAMs and their
halos. By core, standard cells, taps and SRAMs are counted over the region's
rectangle, as the floorplan check counts the band. Fill is not counted.

.. list-table::
   :header-rows: 1

   * - region
     - T8 placed
     - T8 routed
     - O6 placed
     - O6 routed
   * - band, by rows
     - 69.6%
     - 77.4%
     - 68.3%
     - 81.1%
   * - band, by core
     - 70.2%
     - 75.5%
     - 69.8%
     - 78.5%
   * - south strip, by rows
     - 9.9%
     - 9.9%
     - 8.7%
     - 8.9%
   * - south strip, by core
     - 4.9%
     - 4.9%
     - 4.8%
     - 4.9%
   * - east strip, by rows
     - no rows
     - no rows
     - 20.2%
     - 22.5%
   * - east strip, by core
     - 0.0% (691.4 um2)
     - 0.0%
     - 19.2%
     - 21.4%
   * - together, by rows
     - 67.1%
     - 74.6%
     - 53.7%
     - 63.4%
   * - together, by core
     - 65.1%
     - 69.9%
     - 56.7%
     - 63.7%

The placed figures agree with the records. O6's band at 69.8% is the figure
in the run table, T8's band at 70.2% is the one in *Plan of muharraq-rxeq*,
section Paired engines, and T8's band and south strip together come to
66.6%, T8's placed utilization. O6's band holds 15,645.6 um2 of cells and
6,554.2 um2 of SRAMs over 28,283.5 um2 when routed. For 66% it would hold
3,530 um2 less. Its east strip (7,387.5 um2) holds 1,583.3 um2 of cells.

Largest items the function does not need
----------------------------------------

These are candidates for a smaller top, not decisions. Each needs its own
timing and verification before it goes.

.. list-table::
   :header-rows: 1

   * - item
     - O6 um2
     - note
   * - repair buffers for nets over blocks (``load_slew``)
     - 1,270.7
     - 89.1 in T8
   * - hold buffers on scan shift paths
     - about 1,070
     - about 970 in T8
   * - merge FIFO drift share, 2,624 flops
     - 957 (flops alone)
     - used only by the ppm simulation
   * - weight sets held a second time (status copy 960, engine assembly 480)
     - 525
     - O6 only, apart from the engine's assembly
   * - burst snapshot of the group sums, 1,416 flops
     - 516
     - same in T8
   * - bank controller split add and bypass, 900 flops
     - 328
     - same in T8
   * - status copy in ``rgclk``, 678 flops
     - 247
     - same in T8
   * - hold buffers at SRAM pins, 1,335
     - about 105
     - about 16 in T8
   * - second write data register of the capture writers, 256 flops
     - 93
     - same in T8

Not measured
------------

* The register classes carry the flops' own area only. The logic around them
  (such as the FIFO's read multiplexer) was not split by class.
* The unit of unnamed logic is a rule, not the designers' intent. The vote
  was split for 310 cells at O6's synthesis and 1,700 in O6's routed DEF
  (273 and 1,079 in T8). The 380 (O6) and 175 (T8) added buffers that reach no
  named cell were not traced further. They presumably link ports and partitions.
* Per unit figures were taken from the synthesized netlist and the routed DEF
  only. The placed DEF was read for the regions alone.
* The areas are LEF footprints. The synthesis report's Liberty areas match them for the top's
  cells but not for the partitions, whose LEF area is their outline.
* We read the plan's derivations and the units' RTL, not the interface
  specification in full, so "what the function needs" follows the plan.
* No timing was run, so we cannot say what removing any item would cost in
  slack, hold or repair.
