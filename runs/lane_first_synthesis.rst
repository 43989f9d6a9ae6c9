First synthesis of the partition
================================

The first complete partition RTL (layers with plain multipliers) was
synthesized at ``HIDDEN`` = 2 and placed on an outline sized from that count.

.. code-block:: text

   cells 56242
   registers 11101
   area 8643.403

The count sits 25% under the plan's estimate of 75,000 cells, and ``HIDDEN``
is already at the top of its range, so we kept 2 and sized the outline from
the measured count instead. Nothing was added to reach the estimate. At 72%
with taps the partition came out at 82.9 x 166.3 um, later 84.7 x 168.5 um
when the RTL grew to 58,000 cells.

Placed, the partition met ``cclk`` with 14.3 ps to spare at 73.2%
utilization, SLVT at 23.8% of cells. The worst path ran from layer-1
activation registers into the layer-2 product registers.

.. code-block:: text

   worst slack max 14.34
   u_l1.g_group[2].g_position[3].g_used.product[0][1][13]$_DFF_P_/D  649.78  635.44  14.34 (MET)
