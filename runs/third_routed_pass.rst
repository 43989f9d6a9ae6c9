Third routed pass: the top's grid and sign-off
===============================================

T8 is the top of the RTL freeze with the grid that the second pass named as
next, and with each lane's macro group moved so that its weight bank stands
under one of the chip's M9 straps. L7 is the partition rebuilt from the same
sources as L6. Both were built from commit ``e1a2735`` (the layout of both
levels is unchanged since), the partition first, and judged by the whole
sign-off command.

What changed, and why:

* The 64x64 SRAMs draw their current at their centres, and in T7 it ran along
  0.288 um band M6 straps to M7 up to 10.8 um away and along 1.6 um M8 straps
  to feed points up to 13 um away. They now have M6 straps every 1.08 um and
  M7 straps every 2.16 um of their own, joined to M8, and each rail has a
  1.7 um M8 strap every 5.4 um.
* Each lane's macros move as a group until the weight bank's centre lies under
  the nearest of the chip's M9 straps (43.2 um pitch from x = 16.2 um), where
  the group still fits: lanes 0 to 2 by 0.4, -6.0 and 9.5 um. Lane 3's group
  ends at the core's east edge and stays, 2.9 um west of its strap.
* The feed points are written from the built grid by
  ``flow/scripts/feed_points.py``: 405 on VDD and 414 on VSS, nine on each M8
  strap, where T7 had 207 a rail.

Static drop, sign-off's ``ir`` with the SRAMs at 4 and 3 mW:

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst place
   * - T7
     - 2.09% (14.6 mV)
     - 2.45% (17.1 mV)
     - ``u_train.g_lane[2].u_wbank.u_sram.u_macro``
   * - T8
     - 1.46% (10.2 mV)
     - 1.47% (10.3 mV)
     - the partitions' supply pins (``u_lane1`` and ``u_lane2``, mid-height)

In T8 the worst SRAM is a capture bank of lane 0 at 7.8 mV, and the weight
banks no longer lead. The partition's own drop is 0.70% on VDD and 0.48% on
VSS (L7), so the two levels stay within 2.2% together.

Placement WNS was -23.4 ps, against -48.6 ps in T7, and the flow's final
report gave setup +0.9 ps and hold +11.7 ps. Global routing ended without
overflow and detailed routing with no violation.

Sign-off, top (T8), with every layout check run in one command of its own and
again in the whole run:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed

The worst setup slack is +4.3 ps at the slow corner in ``func``, on the
``crst_n`` path to ``u_lane3`` (a maximum delay), and the worst hold slack is
+11.1 ps at the fast corner. T7 had +17.2 ps and +11.9 ps.

Sign-off, partition (L7): ``SIGNOFF OPEN rxeq_lane: 27 passed; open:
mutants``, setup +21.1 ps and hold +9.3 ps, as L6. Its mutants check ran the
bench of that time, 23 of 30.

Sign-off, partition (L8), the same layout with the bench of commit
``93e13e2`` (the new skew, ring, training and stale-record checks, and the
train run at STEP_SHIFT 7):

.. code-block:: text

   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 153 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The mutants caught are 28 of 30 over all modules and 17 of 20 in control
logic. The bench's runs took 83 s in that run, on a machine running three
other sign-off jobs, against the 40 s that the design description allows
(``signoff/pending``, ``bench_time``).
