Top placement and band crossings
================================

T2 placed the top with 1,507 failing endpoints:

.. code-block:: text

   worst slack max -829.35
   tns max -140146.32
   319 -829.35 u_align.g_lane[].u_detect
    50 -646.59 u_align
   384 -313.67 u_train.u_bp.g_pair[].u_pair
    34 -230.34 u_train.g_lane[].u_wupd
     1 -165.66 u_ring_master.u_xfer

The worst path ran from the alignment sequence's ``load_shift`` to a lane
detector through 1.4 ns of buffers, several of them BUFx2 cells driving
30 fF. Placement had stranded about 150 registers and 1,200 buffers in the
rows under the partitions, so paths crossed the partitions twice over M7.
Lane 1's and lane 2's registers sat only 35% and 42% above their own
partitions.

Fixes, each at its cause:

* RTL: the alignment commands are re-registered in each lane's detector and
  lane status returns through registers; the merge decides its joint pop a
  cycle ahead; the synchronized core reset is copied per area, and the reset
  synchronizer's test bypass was rewritten so that case analysis blocks the
  path from ``crst_n``; the engine builds its weight sets from each lane's
  registered weight stream (56 wires in place of 960).
* Placement: a hook fences each lane's registers, and the logic that feeds
  only them, into a region above its own partition, built by query from the
  partition and SRAM positions; the rows under the partitions are kept for
  the port buffers; long nets are sized after placement.

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - T2
     - 65,166
     - -829.4
     - -140,146
     - 1,507
   * - T3, placement hook and control registers
     - 70,753
     - -35.3
     - -98
     - 11
   * - T4, training crossings registered
     - 73,492
     - -13.7
     - -112
     - 22

In T3 each lane's registers lie 99.7 to 100% above their own partition, and
the band's columns are 71.5 to 77.5% full after repair. The trial global
route has no overflow (tightest spot 120%). A region for the engine made
timing and routing worse and was dropped. The remaining misses are the
engine's delta products (``u_train.u_bp.g_slot[].u_slot``, logic only).
Run-to-run spread of single runs is 10 to 20 ps with the sizing pass.
