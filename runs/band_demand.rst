Band demand at 1.7:1
====================

The released top (T8) is 374.976 x 249.480 um. Three floorplans of 397.440 x
235.440 um (1.69:1, O1 to O3, *Top outline at 1.7:1*) did not route. This
record measures what crosses the band east to west against the tracks that
carry it, and three more attempts on that outline: O4a with the release's RTL
on a floorplan of lane columns, O4b with the status bus removed at its source,
and O5 with two engines of two lanes each in place of the shared engine. O5
brings the routing demand within reach, and the band's area then limits it.
Release 1.1 stays the default build.

Method
------

``scripts/crossings.py`` reads a DEF and counts the nets that cross vertical
lines in the band, by the units at their ends. On a routed DEF a net crosses
where one of its horizontal wires in the band spans the line. On a placed DEF
it crosses where its pins in the band (and, with ``--strip``, in the strip
east of the partitions) lie on both sides. The units come from the names of
the registers, SRAMs and partitions that a net reaches, looking through up to
four unnamed cells. The supply is the horizontal tracks on M2, M4 and M6 in the
band at each line, less those under supply straps and, on M2 and M4, those
over a macro. ``scripts/congestion_bins.py`` bins the global router's
congestion report by x and y. The lines are:

.. list-table::
   :header-rows: 1

   * - line
     - x (um)
     - where
   * - L0, L1, L2, L3
     - 47, 140, 234, 327
     - through lane N's column; L1 and L3 cross an SRAM group on both outlines
   * - L0/L1, L1/L2, L2/L3
     - 94.176, 187.488, 280.8
     - over the channels between partitions
   * - L3/S
     - 372
     - the 1.69:1 strip's west edge

Commands (T8 from a build of release 1.1's layout, O3 from commit 5459ba8, O4a
from ``make DERIVATIVE=1`` at commit db16cb3 and O4b at commit 7ff490c)::

   python3 scripts/crossings.py build/rxeq_top/9_final.def --band 173.904 \
       --lines L0=47,L0/L1=94.176,L1=140,L1/L2=187.488,L2=234,L2/L3=280.8,L3=327
   python3 scripts/crossings.py build/derivative/rxeq_top/6_place.def --band 173.904 \
       --strip 370 --placed --lines ...,L3/S=372
   python3 scripts/congestion_bins.py build/derivative/rxeq_top/8_route.congestion.rpt

Demand
------

.. list-table:: Nets across each line
   :header-rows: 1

   * - run
     - L0
     - L0/L1
     - L1
     - L1/L2
     - L2
     - L2/L3
     - L3
     - L3/S
   * - T8 routed wires
     - 683
     - 850
     - 1,013
     - 1,032
     - 1,086
     - 654
     - 637
     -
   * - T8 placed
     - 664
     - 985
     - 940
     - 1,123
     - 1,070
     - 632
     - 763
     -
   * - O3 placed
     - 455
     - 1,030
     - 1,069
     - 1,223
     - 1,111
     - 1,341
     - 1,100
     - 1,224
   * - O4a placed
     - 515
     - 895
     - 964
     - 1,116
     - 972
     - 734
     - 978
     - 798
   * - O4b placed
     - 518
     - 903
     - 968
     - 1,074
     - 1,373
     - 905
     - 922
     - 844

On the routed T8 the wires across L1 are 189 on M2, 334 on M4 and 490 on M6.
On T8 pin spans and routed wires agree within 17% at every line (8% at L1), so
the placed counts stand for the demand of the layouts that were not routed.

.. list-table:: Nets across L1 by bus (placed)
   :header-rows: 1

   * - bus
     - T8
     - O4a
   * - the engine's own nets
     - 491
     - 474
   * - capture reads
     - 118
     - 89
   * - accumulates
     - 7
     - 37
   * - weight streams to the engine
     - 25
     - 25
   * - merge
     - 116
     - 49
   * - alignment
     - 7
     - 26
   * - status to the ring master
     - 12
     - 0
   * - resets
     - 53
     - 58
   * - scan
     - 27
     - 21
   * - weight bank and update, capture writes, other
     - 84
     - 185
   * - total
     - 940
     - 964

The engine's own nets dominate at every line in the band's west half and the
middle, because the engine fills the band between lane 1's and lane 2's SRAM
groups and spills over both (on T8, 30.5%, 23.1%, 27.6% and 18.8% of its
registers over the four columns). Its links to the lanes are 120 to 150 nets
at a group. The ring master's status bus (678 bits) only counts east of the
engine.

Supply
------

.. list-table:: Free horizontal tracks at each line (M2 + M4 + M6)
   :header-rows: 1

   * - outline
     - L0
     - L1
     - L1/L2
     - L2
   * - 1.50:1 (T8)
     - 766 + 700 + 1,027 = 2,493
     - 766 + 700 + 1,081 = 2,547
     - 1,690 + 1,575 + 1,027 = 4,292
     - 1,076 + 991 + 902 = 2,969
   * - 1.69:1 (O4a)
     - 453 + 407 + 830 = 1,690
     - 453 + 407 + 896 = 1,756
     - 1,378 + 1,282 + 830 = 3,490
     - 764 + 698 + 717 = 2,179

At a line through an SRAM group M2 and M4 are free only in the rows below the
macros, 28 um of them on the 1.50:1 band and 14 um on the 1.69:1 band, so the
supply there falls to 69%. T8 crosses L1 at 0.37 nets per free track and
routes. O4a crosses it at 0.55. To cross at T8's ratio the demand at a group
must fall by a third, to about 650 nets, and by about half for margin.

Attempts O4a and O4b
--------------------

Both use the flow settings in ``flow/rxeq_top_derivative``: the die of O1 to
O3, the partitions as released, each lane's SRAM group at the north edge of its
own column as in the release (lane 3's group over its partition, not in the
strip), the ring master in an exclusive region over the strip east of
``u_lane3``, and the ring, scan and ``rgclk`` ports on the east edge at the
height of ``u_lane3``'s ring pins. O4a (commit db16cb3) builds the release's RTL. O4b (commit 7ff490c) adds the
change of the plan's *Status at its source*: the ring master rebuilds each
lane's current weights from the lane's weight stream, and the engine's
480-bit copy no longer crosses the band. The locked testbench passes on O4b's
RTL in all twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - placement WNS / TNS (ps)
     - band utilization
     - first global routes
     - after the last iteration
     - overflow by x
   * - T8
     - 70,214
     - -23.4 / -234
     - 66.6%
     - 21,738 tracks
     - 0
     -
   * - O3 (again)
     - 70,214
     - -22.3 / -518
     - 71.7% over band and strip
     - 104,339 tracks
     - 13,449 tracks, at the iteration limit
     - 12,141 of horizontal at x 260 to 340 um
   * - O4a
     - 70,214
     - -33.0 / -2,356
     - 80.5%
     - 107,692 tracks
     - 2,491 tracks after 41 iterations, stalled
     - 1,830 of 2,265 horizontal at x 120 to 160 um
   * - O4b
     - 73,376
     - -18.8 / -156
     - 80.7%
     - 106,062 tracks
     - 13,759 tracks after 29 iterations, stalled
     - 13,274 of 13,722 horizontal at x 220 to 260 um

.. code-block:: text

   O4a  [INFO GRT-9038] Overflow of the first routes: 107692 tracks on 40496 gcell edges, 15595 edges short of tracks.
   O4a  [INFO GRT-9038] Overflow: 2491 tracks on 2480 gcell edges, 8 edges short of tracks.
   O4b  [INFO GRT-9038] Overflow of the first routes: 106062 tracks on 40713 gcell edges, 16262 edges short of tracks.
   O4b  [INFO GRT-9038] Overflow: 13759 tracks on 8640 gcell edges, 46 edges short of tracks.

The band utilization is the floorplan check's figure, the band's cells and
SRAMs over the band. Both O4 runs also fail the check's side strip rule (27.65
um against 10 um), which the 1.69:1 outline needs for its strip. The runs were
stopped after global routing.

Cause
-----

O4a puts each lane's SRAMs in its own column and the ring master beside its
ports, and still does not route. Its overflow sits where the engine meets lane
1's SRAM group, and in O4b, with the status bus gone and 440 fewer nets in the
band's east half, it sits where the engine meets lane 2's group. Removing the
status bus changed the demand at the groups by less than 1%. Two limits are
measured:

- The horizontal supply at a lane's SRAM group falls to 69% on the 1.69:1 band
  while the demand there, about 960 nets, is that of the release. Most of it is
  the engine's own wiring and its links to the lanes.
- The band holds the release's cells at 80.5%, against 70.2% on the 1.50:1
  band by the same count, the top's target of 66% and the check's window of
  60% to 72%. At 66% it would hold about 3,470 um2 less.

The plan (*Derivative at 1.7 to 1*) weighed an engine in each lane's column
(about 2,050 um2 more) against two engines of two lanes each at the shared
engine's size, and took the pairs, which O5 tried.

Attempt O5
----------

O5 builds the paired engines (commit 3d0e90b): each engine serves its two
lanes in turn, one record every 8 cycles in 8 phases of three window
positions, and the status copy of O4b stays. The locked testbench passes all
twelve runs on this RTL, with 32 weight updates in each train run, and
``tests/stale_pair`` checks one engine's accumulates exactly against the
reference gradients. The floorplan (commit a4271ac) places lanes 0 and 2's SRAM
groups on the west side of their columns and lanes 1 and 3's on the east side,
so that each pair faces its engine across the rows between the groups. O5a
moved lane 3's group 19.44 um west under a chip M9 strap. O5b keeps it at the
core's east edge, to give engine B the room between lane 2's group and lane
3's.

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - placement WNS / TNS (ps)
     - band utilization
     - first global routes
     - after the last iteration
     - overflow by x
   * - O5a
     - 76,411
     - -32.6 / -2,040
     -
     - 56,915 tracks
     - 989 tracks after 42 iterations, stalled
     - 846 of 962 horizontal at x 300 to 340 um, where engine B spread over
       lane 3's group
   * - O5b
     - 76,411
     - -43.3 / -1,909
     - 82.2% (project's count 82.5%)
     - 43,806 tracks
     - 324 tracks after 8 iterations
     - spread, at most 109 in a 20 um bin

.. list-table:: Nets across each line, O5b placed
   :header-rows: 1

   * - bus
     - L0
     - L0/L1
     - L1
     - L1/L2
     - L2
     - L2/L3
     - L3
     - L3/S
   * - the engines' own nets
     - 174
     - 517
     - 214
     - 165
     - 212
     - 473
     - 326
     - 25
   * - total
     - 475
     - 769
     - 934
     - 373
     - 636
     - 827
     - 818
     - 992

The middle of the band (L1/L2) now carries 373 nets against 1,116 in O4a. At
lane 1's group (L1) the total stays at 934, because lane 1's own bank
controller, update and merge FIFO now stand on both sides of its group (222
and 164 nets), and the status of every lane runs east to the strip (247 nets
at L3/S).

After global routing O5b's repair found no room:

.. code-block:: text

   [INFO RSZ-9932] Room is short: cells fill 90.2 % of the core, and the limit is 90.5 % ...
   [INFO RSZ-0094] Found 6386 endpoints with setup violations.
   [INFO RSZ-0046] Found 3228 endpoints with hold violations.
   0 |  0 |  0 |  0 | +0.0% | -260.696 | -46776.627 | u_merge.g_lane\[1\].u_fifo.g_entry\[14\].value\[8\]$_DFF_P_/D
   [INFO RSZ-9481] The rows are packed where 88 fixes of hold want their cells ...

The run was stopped there. Release 1.1's top, at the same stage, had 82
endpoints with setup violations and 60 with hold violations.

Cause after O5
--------------

The pairs answer the routing demand: global routing starts at 43,806 tracks
of overflow against 107,692 for O4a and 21,738 for the release, and ends at
324. The band's area is then the limit. The band holds the top's cells and
SRAMs at 82.2% of its core (the release's band 70.2%), and the repair after
global routing has no room for the buffers that setup and hold need. At the
release's band density the derivative's band would need a core of about
28,000 um2, and a 1.7:1 die that gives it is about 414 x 243.5 um, 100,800
um2, against the goal of at most 94,500 um2. Within that goal the band must
hold about 2,900 um2 less cell area, a fifth of its cells, and we found no
unit of that size that the function lets go: the engines' multipliers, the
merge FIFOs, the bank controllers and the SRAMs follow from the
specification.

Attempt O6: the area that 1.7:1 needs
-------------------------------------

O6 (commit aaf82f6) is O5b on a die of 414.72 x 243.54 um (1.70:1, 101,001
um2): the band is 69.66 um and the strip east of ``u_lane3`` 39.7 um wide.
It is what ``make DERIVATIVE=1`` now builds, in ``build/derivative``.

.. list-table::
   :header-rows: 1

   * - item
     - O6
   * - cells at synthesis
     - 76,411
   * - placement WNS / TNS (ps)
     - -45.9 / -2,172
   * - band utilization (floorplan check)
     - 69.8%
   * - top utilization (utilization check, band and south strip)
     - 70.6% against 66% within a point, missed
   * - global routing
     - 9,682 tracks of first overflow, 8 after 7 iterations, then none
   * - detailed routing
     - 0 router violations, 0 wiring faults
   * - the flow's timing on extracted wires
     - setup +0.48 ps, hold +10.22 ps, TNS 0
   * - floorplan check
     - 20 passed, 2 failed: the east strip (44.93 um from ``u_lane3`` to the
       die edge, against the 10 um of a side strip) and lane 3's capture bank,
       which stands over the strip rather than over a partition

.. image:: ../doc/images/rxeq_top_derivative.png
   :width: 600

Against the release the die is 8% larger (101,001 against 93,549 um2) and the
derivative's top synthesizes to 76,411 cells against 70,214: the status copy
of O4b and the second engine's group adder and reader. Two builds of O6 from
the committed files gave the same DEF (MD5 ``afe7af45...``), and the
partition's GDS is byte for byte the release's.

Sign-off of O6
--------------

``signoff run signoff/rxeq_top_derivative.toml -D build=build/derivative -j
6`` on O6's build (commit aaf82f6, nothing else running) took 78 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed     lines 99.531 %, branches 98.301 %
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed   setup +5.62 ps, hold +9.98 ps
   PASS  rtl          7 of 7 items passed     527 of 64432 compare points on 20000 random cycles
   PASS  ir           2 of 2 items passed     VDD 1.5339 %, VSS 1.4644 % (at most 2)
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed     210 of 1050 windows
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  levels       0 of 1 items passed
           fail rxeq_lane: no run of its own has judged this GDS
   FAIL  goals        3 of 4 items passed
           fail die_area_um2: 1.01e+05 (at most 94500)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rxeq_top_derivative
   SIGNOFF FAIL rxeq_top_derivative (not signed off): 26 passed; failed: mutants, levels, goals, record

Every check of the layout, the timing, the grid and the function passed:
setup +5.62 ps and hold +9.98 ps over both modes at both corners (the release
+4.3 and +11.1 ps), static drop 1.53% on VDD and 1.46% on VSS, the locked
testbench in all twelve runs on the RTL and the netlists, equivalence, and
the control draw of mutants (18 of 20). What failed:

- ``mutants``, all modules: 24 of 30 caught on the derivative's draw, against
  26 of 30 on the release's. Two survivors are the release's (the lane token
  reset and the core reset synchronizer's ``test_mode``). The new ones are bit
  9 of lane 2's dropped-record status (512 dropped records, more than any
  bench run drops), the weight copy of lane 0 with its commit inverted (the
  copy then follows the stream and differs only during the 15 cycles of a
  set's stream, which a status round rarely samples), a lane register
  snapshot loaded every cycle, and engine 0's reset of ``acc_fold`` held off.
  The locked testbench cannot be changed, and ``tests/weight_copy`` catches the
  weight-copy mutant, but only the main bench counts here.
- ``levels``: the partition had no run of its own on this build's GDS, which
  is byte for byte the release's. A run of ``signoff/rxeq_lane.toml -D
  build=build/derivative`` followed (run L11, 28 minutes): ``SIGNOFF PASS
  rxeq_lane: 28 passed``, with the release's figures.
- ``goals``: the die area, listed in ``signoff/pending`` after the run had
  started.
- ``record``: no row for the derivative in ``runs/signoff.csv``, which a run
  with ``--record`` writes.

A second run of the top with ``--record`` (78 minutes, after L11) wrote the
derivative's figures into ``runs/signoff.csv`` and ended open on the two
listed misses alone, with the same figures and 275.49 mW with the partitions:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        3 of 4 items passed
   SIGNOFF OPEN rxeq_top_derivative (not signed off): 27 passed; open: mutants, goals

The project's own checks on O6's build (``make DERIVATIVE=1 check-flat
check-scan`` and ``scripts/physical.py``) all passed but utilization:

.. list-table::
   :header-rows: 1

   * - check
     - O6
   * - flat timing, func slow
     - setup +0.5 ps, hold +22.8 ps
   * - flat timing, func fast
     - setup +216.2 ps, hold +10.2 ps
   * - flat timing, shift slow and fast
     - setup +294.5 and +386.5 ps, hold +22.8 and +10.2 ps
   * - ``cclk`` insertion / skew over every leaf
     - 454 / 37 ps (slow), 259 / 38 ps (fast)
   * - Gray buses
     - 124.1 ps, spread 27.7 ps (slow); 56.7 ps, spread 10.4 ps (fast)
   * - scan shift
     - 9 of 9 chains pass
   * - SLVT share, channels, layers, chains
     - 18.3%, pass, pass, pass
   * - utilization at placement
     - 70.6% against 66% within a point, missed
   * - floorplan check
     - the east strip and lane 3's capture bank over it, as above

Flat setup is +0.5 ps at the slow corner, where the release has +0.9 ps. The
die aspect stays listed in ``signoff/pending`` at 1.50:1 for the release. The
derivative's die area and its mutant figure are listed there too.
