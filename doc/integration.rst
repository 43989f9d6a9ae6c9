Integration of muharraq-rxeq
============================

The chip instances ``rxeq_top`` once, with ``HIDDEN`` at its default of 2. The
block takes the four lanes' samples on its south edge, gives the merged
decisions to the FEC on its north edge and joins the chip's register ring on
its east edge. Its ports, registers and behaviour are specified in *Interface
of muharraq-rxeq*, and its floorplan and clock trees in *Plan of
muharraq-rxeq*.

Views
-----

The Makefile builds the views from a clean checkout. None of them has been
produced yet.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS
     - the top merged with the four partitions
     - not produced yet
   * - LEF
     - abstract of the top, with pins and the M8 supply straps
     - not produced yet
   * - Liberty
     - timing model at the slow and fast corners, ``func`` and ``shift``
     - not produced yet
   * - netlist
     - Verilog of the top and the partition, scan stitched
     - not produced yet
   * - SPEF
     - parasitics of the top and the partition at each corner
     - not produced yet
   * - SDC
     - the block's constraints, one file a mode
     - not produced yet
   * - clock report
     - insertion and skew of each clock from its port, at each corner
     - not produced yet

Figures in the timing model that rest on the SRAMs' typical-only views carry a
10% derate and are estimates.

Clocks to provide
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - what the chip must provide
   * - ``cclk``
     - chip PLL
     - one pin at the centre of the north edge, balanced against the block's
       insertion given in the clock report
   * - ``rclk0`` to ``rclk3``
     - lane N's timing-recovery loop
     - the lane's recovered clock at the south pin under the lane, running
       while ``rrstN_n`` is low
   * - ``rgclk``
     - the chip's ring clock
     - one pin on the east edge
   * - every clock in ``shift``
     - the chip's test clocks
     - 100 MHz with ``scan_en`` and ``test_mode`` high

The recovered clocks must share the far-end transmitter's long-term rate. The
block tolerates an offset from ``cclk`` of up to 200 ppm and wander between
lanes, but not a lasting rate difference between lanes (*Plan of
muharraq-rxeq*, section Merge FIFO depth).

Resets to provide
-----------------

``crst_n``, ``rrst0_n`` to ``rrst3_n`` and ``rgrst_n`` are active low and
asynchronous. The block synchronizes each one itself. Each may be asserted
alone at any time and in any order. Each clock must run while its reset is
low. The minimum lengths and the effect of each reset alone are given in
*Interface of muharraq-rxeq*, section Clocks and resets. In ``shift`` the
resets pass straight to the logic and the tester controls them.

After ``crst_n`` the block needs no register write to run. ``dec_valid`` stays
low until the lanes are aligned.

Port budgets
------------

The budgets are measured from the mean clock arrival at the block's port
registers, so the block's insertion is the chip's to balance. They hold in
``func`` at the slow corner, and hold is checked at both corners. Each input
is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to drive
10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``lane0_data`` to ``lane3_data``
     - ``rclkN``
     - input delay 600 ps
   * - ``dec_data``, ``dec_valid``
     - ``cclk``
     - output delay 320 ps
   * - ``ring_in_data``, ``ring_in_valid``
     - ``rgclk``
     - input delay 2.5 ns
   * - ``ring_out_data``, ``ring_out_valid``
     - ``rgclk``
     - output delay 2.5 ns

The scan ports have half the period of their chain's clock on each side of the
port. Resets, ``scan_en`` and ``test_mode`` carry no port budget.

Supply
------

The block's supply pins are its M8 straps, and the chip's grid lands on them
from above. The block's static IR limit of 3% a rail is measured from those
straps inward, and the chip's drop up to them is outside it. The block routes
signals up to M7.

Ring
----

The block is one segment of the chip's register ring. It answers packets for
nodes 0 to 4, and a packet for node 5 to 7, or one with done set, passes through
unchanged, one cycle later at each of the block's five nodes. The chip's other
ring nodes therefore need numbers that the block does not use.

What is frozen
--------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - port names, widths, directions and edges
     - frozen
   * - clocks, resets, modes and reset minimum lengths
     - frozen
   * - register map and packet format
     - frozen
   * - port budgets above
     - frozen
   * - die outline and pin coordinates
     - open until RTL freeze, set from first synthesis
   * - timing model figures
     - open until the routed block signs off
