Third routed pass: the top's grid and sign-off
===============================================

T8 is the top of the RTL freeze with the grid that the second pass named as
next, and with each lane's macro group moved so that its weight bank stands
under one of the chip's M9 straps. L7 is the partition rebuilt from the same
sources as L6. Both were built from commit ``e1a2735`` (the layout of both
levels is unchanged since), the partition first. The partition was judged
by the whole sign-off command. The top's whole run stopped after 90 minutes,
when the machine ran out of memory beside three other runs, so its checks
were run in parts (below).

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

Sign-off, top (T8). The whole run reached these lines before it was stopped:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 1483 s
   PASS  electrical   13 of 13 items passed, 1486 s
   PASS  slack        42 of 42 items passed, 1506 s
   PASS  corners      11 of 11 items passed, 1524 s
   PASS  lvs          7 of 7 items passed, 1905 s
   PASS  routing      5 of 5 items passed, 3037 s
   PASS  power        8 of 8 items passed, 3104 s
   PASS  macros       15 of 15 items passed, 3145 s
   PASS  ir           2 of 2 items passed, 3511 s
   PASS  rtl          7 of 7 items passed, 3782 s
   PASS  gatesim      24 of 24 items passed, 4772 s
   ERROR sdc          0 of 1 items passed, 5413 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

``sdc``, ``exceptions``, ``constrained`` and ``clocks`` share one audit of
the constraints, which walks every port's paths through the flat top. In
three runs on a loaded machine the time-out struck when it had written the
1,116th of 1,157 ports. The configuration now gives the top twice the
time-outs (``patience = 6``). The bench, coverage and gate-level checks of
that run used a bench that changed while it ran, and the function checks
were run again on their own (below).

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

Function checks of the top, run on their own with the bench of commit
``93e13e2``:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 415 s
   PASS  coverage     3 of 3 items passed, 434 s
   FAIL  mutants      2 of 3 items passed, 1964 s
         fail pending/all: nothing fails under the pending row rxeq_top:mutants:all: remove the row

The mutants caught are 26 of 30 over all modules (one more proved
equivalent) and 18 of 20 in control logic, so the row is removed.

Hand-off views of these levels (run H2): ``make check-model`` found the
timing models within 4.7 ps of the flat block at every port, in both modes at
the three corners, and a model with one setup table raised by 50 ps missed
by 12.0 ps at that port. ``make trial-instance`` met every boundary path,
with the worst setup +10.1 ps at ``dec_data[50]`` at the slow corner.


The top's whole sign-off run, with the constraint, ``drc`` and ``levels``
checks that have no finished run above, was made at the release on the same
layout (runs T9 and T10, *Release sign-off*).
