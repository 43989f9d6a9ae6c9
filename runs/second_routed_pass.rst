Second routed pass and full sign-off
====================================

L6 and T7 are the levels as the RTL freeze leaves them: chains stitched at both
levels (the top's again after its placement by unit), the partition padding its
own lane inputs for hold, the lane inputs timed from one reference, the top's
scan ports untimed in func, and the top's grid strengthened at the 64x64 SRAMs
and on M8. Both ran through the whole sign-off command, the partition first.

What changed from the first pass, and why:

* Gate-level runs from all-ones and random starts counted one stray ring byte
  at start-up. The RTL did the same from the same starts: with ``rgrst_n`` low
  from time zero the synchronizer sees no falling edge on its clear, so
  ``ring_out_valid`` may be high for one cycle. The specification now leaves
  the outputs undefined until the reset has been low at two rising edges, and
  the bench waits for that.
* Sign-off's ``sdc`` check read the lane inputs' maximum against the ``rclk``
  pin once the minimum moved there:

  .. code-block:: text

     fail input_delay/func: lane_data[0], ... and 237 more: [-0.1688, 0.4612] ns
          against the mean clock arrival at SS (min at most 0, max at least 0.63)

  Both delays now count from the pin, and the maximum adds the tree's mean
  latency at the slow corner.
* At the top, the stitched chains feed the partitions' scan inputs from the
  top's own flops, where synthesis feeds them from the ports. The comparison
  with synthesis holds those pins with ``scan_en``.
* The first top's static drop was 4.96% at the 64x64 SRAMs and up to 2.3% in
  the band:

  .. code-block:: text

     fail drop/VDD: 4.964 % (at most 2), 34.7 mV at u_train.g_lane[1].u_wbank.u_sram.u_macro

  The SRAMs draw their current at their centres and the band's M5 straps cross
  a 64x64 macro once or twice a rail, so those macros got M5 straps of their
  own on every M4 bar. M8 now stands every 10.8 um, which gives each rail 23
  straps for the chip's M9 crossings to feed.

Figures of the project's checks on these layouts (``make checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, slow
     - setup +12.0 ps, hold +23.4 ps
   * - flat timing, func, fast
     - setup +214.9 ps, hold +10.9 ps
   * - flat timing, shift, slow
     - setup +171.0 ps, hold +23.4 ps
   * - ``cclk`` insertion and skew over all leaves
     - 332 and 42 ps slow, 204 and 29 ps fast (limits 650 and 120)
   * - ``rclkN`` insertion and skew
     - 189 and 8 ps slow (limits 380 and 60)
   * - Gray pointers
     - 124.1 ps worst bit, 27.7 ps spread, slow (limits 450 and 70)
   * - equivalence with the RTL
     - both levels proved (49 s and 166 s)
   * - utilization at placement
     - 71.7% partition, 66.6% band
   * - SLVT share, routed
     - 12.1% partition, 14.1% top

Sign-off runs:

* L6, the whole command on the partition: ``SIGNOFF OPEN rxeq_lane: 26
  passed; open: mutants``, setup +21.1 ps and hold +9.3 ps (``signoff.csv``).
* T7, the whole command on the top: ``SIGNOFF FAIL rxeq_top: 25 passed;
  failed: ir, sdc, levels; open: mutants``, setup +17.2 ps and hold +11.9 ps.
  ``sdc`` failed because the configuration gave the top's scan ports no
  budget. Commit ``482bd17`` gives them half of the shift period on each side,
  as the constraints do, and ``sdc`` then passed 25 of 25 items in the CI
  trial. ``levels`` read a partition run that had not finished, and it was not
  run again. ``ir`` is open in ``signoff/pending``.
* CI trial, ``make ci`` on a clean clone of ``482bd17`` with an empty HOME:
  1 h 59 min, 23 passed and 2 failed. The floorplan check looked for the
  partition's LEF where the placed flow used to leave it, and commit
  ``781a290`` mends that. The top's layout checks gave the same slack as T7,
  and ``--only ir`` the same drop to the last digit:

  .. code-block:: text

     fail drop/VDD: 2.0861 % (at most 2), 14.6 mV at u_train.g_lane[2].u_wbank.u_sram.u_macro (222.772, 234.144)
     fail drop/VSS: 2.447 % (at most 2), 17.1 mV at u_train.g_lane[2].u_wbank.u_sram.u_macro (222.772, 234.144)

  The partition's static drop on that build was 0.70% (4.9 mV; limit 1%).

Where the top's drop comes from, read off sign-off's current file for VSS
near the worst SRAM: the band's cells drop 2.5 mV at the band's foot and 6 to
9 mV along its north edge. Around each 64x64 SRAM, about 1.4 mA runs along
each band M6 strap (0.288 um wide, 0.38 ohm a square) to M7 straps up to
10.8 um away, and 2 mA runs along the 1.6 um M8 straps (0.4 ohm a square)
from feed points up to 13 um away. The next grid gives those SRAMs M6 straps
every 1.08 um and M7 straps every 2.16 um of their own, and gives each rail a
1.7 um M8 strap every 5.4 um. That grid was routed clean once, with setup
+18.7 ps and hold +11.9 ps by the flow's own report, but it has not been judged
by sign-off and is not in this commit.
