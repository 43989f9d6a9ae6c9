Area recovery at the goal
=========================

O6 routed the derivative at 1.70:1 on 101,001 um2, 6.9% over the area goal of
94,500 um2. The *Top area audit* found that registers are about half of the
top's placed area and that three of its register groups serve no function
(plan, section Area recovery). Runs O7a to O7e place the derivative on dies
within the goal, first with O6's RTL to measure the band, then with the
recoveries one by one. O7e is what ``make DERIVATIVE=1`` builds now.

Runs
----

Utilization is counted at placement by ``scripts/check_floorplan.py``: cells,
taps and SRAMs over the rows of each region. Slack is the flow's own figure
after routing, at the slow corner for setup and over both corners for hold.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - change
     - cells
     - band
     - east strip
     - total
     - setup (ps)
     - hold (ps)
   * - O7a
     - 395.712 x 238.680
     - O6's RTL, the ring master alone in the strip
     - 76,411
     - 78.4%
     - 33.7%
     - 68.3%
     - placed only
     - placed only
   * - O7b
     - 395.712 x 238.680
     - lane 3's merge FIFO and alignment detector in the strip
     - 76,411
     - 75.9%
     - 51.1%
     - 68.7%
     - placed only
     - placed only
   * - O7c
     - 395.280 x 238.950
     - lane 3's weight update in the strip, band 65.07 um
     - 76,411
     - 75.4%
     - 53.5%
     - 68.7%
     - -17.3
     - +10.1
   * - O7d
     - 395.280 x 238.950
     - engines without weight staging
     - 75,338
     - 74.6%
     - 53.5%
     - 68.1%
     - +0.8
     - +10.0
   * - O7e
     - 395.280 x 238.950
     - 20-word merge FIFOs, one capture write-data register a lane, the
       weight copy's reset flag
     - 75,129
     - 73.6%
     - 51.6%
     - 67.0%
     - +0.9
     - +10.2

Every routed run ended with no router violation. O7c's worst paths ran from
an engine's slots into its gradient unit (``u_slot.delta`` to
``u_triple.delta_x``), which O6 also missed at placement. They met from O7d on.

Band at 73.6%
-------------

The band stays 3.4 points above the release's 70.2%. The three RTL
recoveries took 1,404 registers out of the top (20,610 to 19,206) and lowered the band by 1.8
points, and the east strip took lane 3's units (about 700 um2 from the band).
A die of the goal's area at 1.70:1 would have a band of 61.8 um and hold the
same cells at about 77%, so O7 stands at 1.654:1, the lowest ratio that the
outline allows. The repair after global routing found room at 73.6%, unlike
O5b at 82.2%:

::

    [INFO RCX-0911] Round 3 kept: setup slack 0.899, total 0.000, hold slack 10.195, pins at or over limits 41.
    route: 0 router violations, 0 wiring faults

Lines through lane 3's SRAM group carry the strip's extra wiring. On O7d's
routed DEF, ``scripts/crossings.py`` counted 876 nets at x = 340 um (2,520 free
horizontal tracks) and 942 at x = 360 um (3,861), with the layout routed
clean.

Project checks on O7e
---------------------

``make DERIVATIVE=1 check-top check-flat check-scan check-fourstate`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization over band, south strip and east strip
     - 66.966% within 1.0 of 66%
   * - channels and strips
     - 8.64 um channels, 5.184 um west strip without rows, 25.488 um east
       strip with rows
   * - SLVT share
     - 22.9%
   * - layers, scan chains
     - M7, 9 chains, no flop outside a chain
   * - equivalence (routed and synthesized netlists against the
       derivative's RTL)
     - equivalent
   * - flat timing, func
     - slow setup +0.9 ps, hold +19.4 ps; fast hold +10.2 ps
   * - flat timing, shift
     - slow setup +294.5 ps; fast hold +10.2 ps
   * - clock trees and Gray buses
     - pass in both modes at both corners
   * - scan shift simulation
     - pass (24,712 shift cycles at the top)
   * - four-state simulation
     - pass, with the planted copy caught

The equivalence job had compared the derivative's netlists with the release's
RTL, because it read the level's design description and not the variant's.
It now takes the variant's description, and its register pairing reads the
nested concatenations that the derivative's RTL gives. O6's project checks
in *Band demand at 1.7:1* do not include an equivalence result.

Sign-off
--------

``signoff run signoff/rxeq_top_derivative.toml -D build=build/derivative -j 4
--record`` ran on O7e in 1 hour 40 minutes, with the partition's run L11 (on
the same partition GDS) in place. It ended ``SIGNOFF FAIL`` with 27 checks
passed:

::

    PASS  slack        42 of 42 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 3091 s
    PASS  drc          3 of 3 items passed, 5696 s
    OPEN  mutants      1 of 2 items passed, 5978 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row rxeq_top_derivative:goals:die_area_um2: remove the row
    SIGNOFF FAIL rxeq_top_derivative (not signed off): 27 passed; failed: goals; open: mutants

The goals check failed only because the area goal was still listed as a miss
while O7e meets it (94,452 um2). With the row removed, the whole run was
repeated on the same build (``-j 3``, 2 hours 16 minutes, beside a CI trial)
and ended ``SIGNOFF OPEN``, with the same figures:

::

    OPEN  mutants      1 of 2 items passed, 8179 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN rxeq_top_derivative (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - O6 (101,001 um2)
     - O7e (94,452 um2)
   * - cells at synthesis
     - 76,395
     - 75,113
   * - setup slack, sign-off
     - +5.62 ps
     - +13.66 ps
   * - hold slack, sign-off
     - +9.98 ps
     - +9.20 ps
   * - power, with the partitions
     - 275.49 mW
     - 275.66 mW
   * - static drop, worst rail (limit 2% at the top)
     - 1.53%
     - 1.90% (VDD, at a ``cclk`` leaf buffer at 252.3, 235.2 um)
   * - line and branch coverage
     - 99.5% / 98.3%
     - 99.5% / 98.3%
   * - wire length
     - 664,430 um
     - 764,853 um
   * - mutants, all modules / control
     - 24 of 30 / 18 of 20
     - 24 of 30 / 19 of 20

The six surviving mutants are listed with their reasons in ``signoff/pending``.
Two are the release's, in the partition. Four are in the top: a lane's status
snapshot loaded every cycle, the reset of engine 0's ``acc_fold`` held off,
the weight copy's loaded flag set without a commit (new with the D7 fix, and
caught by ``tests/weight_copy``), and bit 9 of a dropped-record count. Each
has a test or an argument outside the locked testbench: ``tests/status_xfer``
(the status taken at the round's load), ``tests/survivors`` with its
derivative set (port traces and the argument for ``acc_fold``),
``tests/weight_copy`` and ``tests/dropped_count`` (past bit 9 and to
saturation). No check was added to the locked testbench, so the command's
mutant figure stays at 24 of 30.

Not done in this series: the trial instance of the hand-off (run H3) misses
lane 3's decisions at the slow corner by 37.4 ps with its load buffer,
because lane 3's head-word register stands in the strip. A run that left
that register free (O7f, not kept) moved it only part of the way: the block's
slack at those ports rose from 26.7 to 49.1 ps at the reference register, the
trial still missed by 24.7 ps, and two registers of other units were
legalized into the strip, which the floorplan check fails. A second run that
put the register into lane 3's band region (O7g, placed only, not kept) left
it about 80 um from its pins and the top at 67.2%, outside the utilization
window of 66% within a point. The decision outputs' timing to the chip needs
the head-word registers placed at the pins by script, which is the next step.
