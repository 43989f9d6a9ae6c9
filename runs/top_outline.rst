Top outline at 1.7:1
====================

The specification asks for a top of about 1.7:1. At the RTL freeze the top is
374.976 x 249.480 um (1.50:1), because it synthesizes to 70,214 cells against
the 32,000 first estimated and its band is 75.6 um tall. The partitions are
fixed at 84.672 x 168.480 um (twice as tall as wide, 72%), so their row is
365 um wide. At the same area a 1.7:1 die is about 397 x 235 um: the band
drops to 61.6 um and a strip of about 27 um opens east of the partitions.

We tried three floorplans of 397.440 x 235.440 um (1.69:1, 93,573 um2, inside
the 94,500 um2 goal). Each kept the partitions, their 8.64 um channels, the
pins' edges, the cell counts and the flow settings of T7. They were judged at
placement and, for the last, at global routing (runs O1 to O3). None was
taken further, and the outline stays at 1.50:1 (run T8).

Attempts
--------

O1, strip for the ring master
  The ring master got an inclusive region over the strip, next to the east
  ring ports. A region over the whole strip first left the rest too little
  room (``GPL-0301``, 106.5% outside the regions), so the region was cut to
  the band's east end. Global placement then moved half of the engine's
  registers east of ``u_lane3`` and a quarter of them to the strip's lower
  half, up to 150 um from the rest of the engine. Placement WNS -222.2 ps,
  TNS -66,430 ps, with 424 failing endpoints in the engine's multipliers.

O2, lane 3's capture banks in the strip
  Lane 3's two capture banks were stacked at the core's east edge, one in the
  band and one in the strip, pins toward the partition. The other lanes' macros
  moved to the band's ends, each weight bank under a chip M9 strap, which left
  121 um in the middle of the band to the engine. The ring master's region
  moved below the stacked banks. The band was still fuller than the strip, and
  global placement again put 785 um2 of engine registers in the strip's lower
  half. Placement WNS -153.0 ps, TNS -72,091 ps.

O3, global placement kept out of the strip's lower half
  As O2, with a placement blockage over the strip below the ring master during
  global placement. The engine stayed in the band: placement WNS -22.3 ps,
  TNS -518 ps, utilization 71.7% over band and strip. Global routing then
  failed to converge:

  .. code-block:: text

     Overflow of the first routes: 104339 tracks on 47468 gcell edges, 15126 edges short of tracks.
     Overflow: 13354 tracks on 10918 gcell edges, 214 edges short of tracks.   (extra iteration 11)

  The 1.50:1 top (T7) started at 30,490 tracks and reached none. The
  congestion is horizontal. Above the partitions the top has only M7, which
  runs north to south, so every east-west route of the top runs in the band,
  and the band's horizontal tracks fall with its height (58.5 um of rows
  against 72.5 um). The run was stopped after 11 iterations.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - placement WNS (ps)
     - placement TNS (ps)
     - global route
   * - T8 (kept)
     - 374.976 x 249.480 um, 1.50:1
     - -23.4
     - -234
     - see runs T8
   * - O1
     - 397.440 x 235.440 um, 1.69:1
     - -222.2
     - -66,430
     - not run
   * - O2
     - 397.440 x 235.440 um, 1.69:1
     - -153.0
     - -72,091
     - not run
   * - O3
     - 397.440 x 235.440 um, 1.69:1
     - -22.3
     - -518
     - 13,354 tracks over after 11 iterations, stopped

Cause and what would serve
--------------------------

The horizontal routing of the top must fit in the band, and the band of a
1.7:1 die at this area is 20% lower than the 1.50:1 band. Partitions twice as
tall as wide in one row fix the row's width, and so the band's height for a
given area. A 1.7:1 outline needs either fewer horizontal routes in the band
(the engine's buses to the four lanes' macros) or a horizontal layer over the
partitions, which would mean routing the partitions on M1 to M5 with their
supply pins on M5. Both change more than a floorplan, and neither was tried.
The miss stands in ``signoff/pending`` (``die_aspect``).

The three floorplans are in the history of ``flow/rxeq_top`` at commit
5459ba8 (O3). A fourth attempt, with the demand and supply measured, is in
*Band demand at 1.7:1*. The weight banks' placement under the chip's M9 straps was kept
for the 1.50:1 top.
