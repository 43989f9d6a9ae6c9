Top band height
===============

The floorplan first took the architecture's band of 56 um, sized for a top of
45,000 cells. The top synthesized to 65,166 cells (18,077 registers), with the
engine and the bank controllers well over their estimates, and global
placement stopped:

.. code-block:: text

   [INFO GPL-0018] Movable instances area:      11788.717 um^2
   [ERROR GPL-0301] Utilization 103.945 % exceeds 100% in region top-level.

We grew the band to 75.6 um, which holds the cells with their port buffers,
the clock tree and repair, and the 6,550 um2 of SRAMs at 66% over a core
width of 385 um. The die is 395.9 x 248.9 um, 1.59:1 against the
specification's "about 1.7:1", because the partitions' row fixes the width.
The next placement (T2) fitted at 67.5% of the band but missed ``cclk`` by
829 ps, see :doc:`top_placement`.
