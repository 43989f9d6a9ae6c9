Runs
====

Each row is one flow run at full size that decided something. Slack is the
slow corner (SS, 0.63 V) with 5% derates and the specification's uncertainty,
against ``cclk`` at 711.111 ps: with ideal clocks at placement up to T4, with
propagated clocks on extracted wires from L4 on (the flow's own figure unless
the record names sign-off). Hold is the worst over both corners.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells at synthesis
     - utilization
     - record
   * - L1
     - ``rxeq_lane``
     - placement
     - +14.3
     - 0
     - not run
     - not run
     - not run
     - 56,242
     - 73.2%
     - :doc:`lane_first_synthesis`
   * - L2
     - ``rxeq_lane``
     - placement
     - -126.3
     - -40,236
     - not run
     - 0
     - not run
     - 61,125
     - 73.2%
     - :doc:`lane_carry_save`
   * - L3
     - ``rxeq_lane``
     - placement
     - -32.2
     - -616
     - not run
     - 0
     - not run
     - 56,255
     - 72.1%
     - :doc:`lane_carry_save`
   * - T1
     - ``rxeq_top``
     - placement failed
     -
     -
     - not run
     - not run
     - not run
     - 65,166
     - 103.9% of the band
     - :doc:`top_band`
   * - T2
     - ``rxeq_top``
     - placement
     - -829.4
     - -140,146
     - not run
     - not run
     - not run
     - 65,166
     - 67.5% of the band
     - :doc:`top_band`
   * - T3
     - ``rxeq_top``
     - placement
     - -35.3
     - -98
     - not run
     - 0
     - not run
     - 70,753
     - 74.6% of the band
     - :doc:`top_placement`
   * - T4
     - ``rxeq_top``
     - placement
     - -13.7
     - -112
     - not run
     - 0
     - not run
     - 73,492
     - see the record
     - :doc:`top_placement`
   * - L4
     - ``rxeq_lane``
     - routed, signed off in part
     - +23.6
     - 0
     - +11.6
     - 0
     - 0
     - 56,373
     - 71.4% placed
     - :doc:`first_routed_pass`
   * - T5
     - ``rxeq_top``
     - routed
     - +25.9
     - 0
     - +11.6
     - 0
     - 0
     - 70,462
     - 67.6% placed
     - :doc:`first_routed_pass`
   * - L5
     - ``rxeq_lane``
     - routed, stitched
     - +20.2
     - 0
     - +10.8
     - 0
     - 0
     - 56,373
     - 71.7% placed
     - :doc:`first_routed_pass`
   * - L6
     - ``rxeq_lane``
     - routed, full sign-off
     - +21.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 56,373
     - 71.7% placed
     - :doc:`second_routed_pass`
   * - T7
     - ``rxeq_top``
     - routed, full sign-off
     - +17.2 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 70,214
     - 66.6% placed
     - :doc:`second_routed_pass`
   * - O1 to O3
     - ``rxeq_top``
     - placement, O3 global route
     - -222.2, -153.0, -22.3 (placement)
     - -66,430, -72,091, -518
     - not run
     - O3: 13,354 tracks, stopped
     - not run
     - 70,214
     - 71.7% over band and strip (O3)
     - :doc:`top_outline`
   * - L7
     - ``rxeq_lane``
     - routed, full sign-off
     - +21.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 56,373
     - 71.7% placed
     - :doc:`third_routed_pass`
   * - T8
     - ``rxeq_top``
     - routed, sign-off in parts
     - +4.3 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 70,214
     - 66.6% placed
     - :doc:`third_routed_pass`
   * - L8
     - ``rxeq_lane``
     - routed, full sign-off, ``SIGNOFF PASS``
     - +21.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 56,373
     - 71.7% placed
     - :doc:`third_routed_pass`
   * - L9
     - ``rxeq_lane``
     - release sign-off, clean clone, ``SIGNOFF PASS``
     - +21.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 56,373
     - 71.7% placed
     - :doc:`release`
   * - T9
     - ``rxeq_top``
     - release sign-off, clean clone, ``SIGNOFF FAIL`` on ``record`` only
     - +4.3 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 70,214
     - 66.6% placed
     - :doc:`release`
   * - T10
     - ``rxeq_top``
     - release sign-off with the record renewed, ``SIGNOFF PASS``
     - +4.3 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 70,214
     - 66.6% placed
     - :doc:`release`
   * - L10
     - ``rxeq_lane``
     - release 1.1, one ``make signoff`` on a clean clone, ``SIGNOFF PASS``
     - +21.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 56,373
     - 71.7% placed
     - :doc:`release`
   * - T11
     - ``rxeq_top``
     - release 1.1, the same ``make signoff``, ``SIGNOFF PASS``
     - +4.3 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 70,214
     - 66.6% placed
     - :doc:`release`
   * - O4a
     - ``rxeq_top``, 1.69:1
     - global route, stopped
     - -33.0 (placement)
     - -2,356
     - not run
     - 2,491 tracks after 41 iterations
     - not run
     - 70,214
     - 80.5% over the band
     - :doc:`band_demand`
   * - O4b
     - ``rxeq_top``, 1.69:1
     - global route, stopped
     - -18.8 (placement)
     - -156
     - not run
     - 13,759 tracks after 29 iterations
     - not run
     - 73,376
     - 80.7% over the band
     - :doc:`band_demand`
   * - O5a
     - ``rxeq_top``, 1.69:1
     - global route, stopped
     - -32.6 (placement)
     - -2,040
     - not run
     - 989 tracks after 42 iterations
     - not run
     - 76,411
     -
     - :doc:`band_demand`
   * - O5b
     - ``rxeq_top``, 1.69:1
     - global route, repair stopped
     - -43.3 (placement)
     - -1,909
     - -260.7 (fast, before repair)
     - 324 tracks after 8 iterations
     - not run
     - 76,411
     - 82.2% over the band
     - :doc:`band_demand`
   * - L11
     - ``rxeq_lane``
     - full sign-off on the derivative's build, ``SIGNOFF PASS``
     - +21.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 56,373
     - 71.7% placed
     - :doc:`band_demand`
   * - O6
     - ``rxeq_top``, 1.70:1
     - routed, full sign-off, ``SIGNOFF FAIL`` (mutants, levels, goals,
       record); run again after L11 with ``--record``, ``SIGNOFF OPEN``
       (mutants, goals, both listed)
     - +5.6 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 76,411
     - 69.8% over the band
     - :doc:`band_demand`
   * - O7a
     - ``rxeq_top``, 1.658:1
     - placement
     - placed only
     - not run
     - not run
     - not run
     - not run
     - 76,411
     - 78.4% over the band, 68.3% in all
     - :doc:`area_recovery`
   * - O7b
     - ``rxeq_top``, 1.658:1
     - placement
     - placed only
     - not run
     - not run
     - not run
     - not run
     - 76,411
     - 75.9% over the band, 68.7% in all
     - :doc:`area_recovery`
   * - O7c
     - ``rxeq_top``, 1.654:1
     - routed
     - -17.3
     - -195.9
     - +10.1
     - 0
     - 0
     - 76,411
     - 75.4% over the band, 68.7% in all
     - :doc:`area_recovery`
   * - O7d
     - ``rxeq_top``, 1.654:1
     - routed
     - +0.8
     - 0
     - +10.0
     - 0
     - 0
     - 75,338
     - 74.6% over the band, 68.1% in all
     - :doc:`area_recovery`
   * - O7e
     - ``rxeq_top``, 1.654:1
     - routed, full sign-off, ``SIGNOFF FAIL`` (goals: the area row still
       listed; mutants open, listed); run again with the row removed,
       ``SIGNOFF OPEN``, 28 passed, mutants open and listed
     - +13.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 75,129
     - 73.6% over the band, 67.0% in all
     - :doc:`area_recovery`
   * - L12
     - ``rxeq_lane``
     - routed, full sign-off, ``SIGNOFF FAIL``, 23 passed (the locked bench's
       train runs, listed after it; three record figures, renewed); run
       again with ``--record``, ``SIGNOFF OPEN``, 23 passed
     - +18.6 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 55,143
     - 70.75%
     - :doc:`repair_pass`
   * - T12
     - ``rxeq_top``
     - routed, full sign-off with ``--record``, ``SIGNOFF OPEN``, 23 passed
       (size, the train runs, levels open and listed)
     - +32.1 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 72,638
     - 67.38%
     - :doc:`repair_pass`
   * - O8
     - ``rxeq_top``, 1.654:1
     - routed, full sign-off with ``--record``, ``SIGNOFF OPEN``, 22 passed
       (size, the train runs, levels and the VSS drop open and listed)
     - +11.5 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 74,297
     - 66.82% in all
     - :doc:`repair_pass`
   * - O8b
     - ``rxeq_top``, 1.654:1
     - routed; lane groups moved by up to 4.32 um to put a pair of M7 straps
       over every weight bank; not kept
     - -208.8 (flow)
     - -119,740
     - +3.3 (flow)
     - 0
     - 0
     - 74,297
     - not measured
     - :doc:`repair_pass`
   * - L13
     - ``rxeq_lane``
     - routed, full sign-off; first run ``SIGNOFF FAIL`` on mutants (23 of
       30), repeated with the weight bench, ``SIGNOFF PASS``, 27 passed
     - +29.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 55,143
     - 71.64%
     - :doc:`second_repair_pass`
   * - T13
     - ``rxeq_top``
     - routed, full sign-off with ``--record``, ``SIGNOFF FAIL`` (mutants 22
       of 30; levels read the partition's run while it was repeated), size
       open; repeated as T13b
     - +36.8 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 75,546
     - 66.37%
     - :doc:`second_repair_pass`
   * - T13b
     - ``rxeq_top``
     - routed, full sign-off with ``--record``, ``SIGNOFF OPEN``, 27 passed (size and mutants, 23 of 30, open and listed)
     - +36.8 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 75,546
     - 66.37%
     - :doc:`second_repair_pass`
   * - O9
     - ``rxeq_top``, 1.654:1 die made 236.79 um tall
     - routed; engine paths short
     - -18.9 (flow)
     - -408
     - +10.1 (flow)
     - 0
     - 0
     - 74,848
     - 67.16%
     - :doc:`second_repair_pass`
   * - O9a to O9c
     - ``rxeq_top``, 1.654:1
     - routed; band 67.23 um (O9b), with synthesis aimed at 90% (O9a), with
       repairs at a higher area price (O9c); not kept
     - -26.0, -22.2, -8.0 (flow)
     - -1,841, -537, -48
     - +10.2, +10.0, +10.0 (flow)
     - 0
     - 0
     - 74,253, 74,848, 74,848
     - 65.18%, 65.34%, 65.34%
     - :doc:`second_repair_pass`
   * - O9d
     - ``rxeq_top``, 1.654:1
     - routed; repairs at high effort and the higher price; full sign-off
       with ``--record``, ``SIGNOFF FAIL``, 27 passed (mutants 20 of 30,
       listed after it), size open
     - +8.2 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 74,848
     - 65.34%
     - :doc:`second_repair_pass`

Cell counts are those of synthesis, before taps, port buffers and repair. Utilization counts standard cells
and taps (and at the top the SRAMs) over the core, or over the band for the
top, as the plan defines it.

CI trials
---------

``make ci`` on a clean clone with an empty HOME, as a landing runs it.

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - result
     - note
   * - ``482bd17``
     - 1 h 59 min
     - 23 passed, 2 failed
     - the floorplan check read a stale LEF path (mended in ``781a290``)
   * - ``bb3ec0d``
     - 1 h 56 min
     - 26 passed, 1 failed
     - the top's layout checks now run beside the project's checks, with the
       flow done after 34 minutes; their constraint audit timed out after
       60 minutes, on a machine running three other sign-off jobs (the top's
       time-outs are doubled since)
   * - ``3dee633``
     - 55 min 39 s
     - passed
     - the CI of a landing, as the landing reported it (3339 s); its log is
       not kept, so the number of checks is not known here
   * - ``313db45``
     - 54 min 27 s
     - 28 passed, 0 failed
     - ``.ci/run`` on a clean clone with an empty HOME and nothing else
       running; the run of the surviving mutants at the ports took 93 s and
       the top's layout checks finished beside the project's checks
   * - ``d13a425``
     - 56 min
     - 28 passed, 0 failed
     - ``.ci/run`` on a clean clone with an empty HOME; the derivative's files
       were in, and CI builds and checks release 1.1 alone
   * - ``3fc8340``
     - 55 min
     - 30 passed, 0 failed
     - the same, with the derivative's weight-copy and paired-engine tests
       added to the checks
   * - ``b7b78ec``
     - 64 min
     - 33 passed, 1 failed
     - beside the derivative's second top sign-off; the merge-start test
       checked the derivative's file list for the release's merge FIFO, which
       the derivative had replaced (mended in ``a5350fb``)
   * - ``a5350fb``
     - 65 min
     - 37 passed, 0 failed
     - ``.ci/run`` on a clean clone with an empty HOME, beside the
       derivative's second top sign-off; with the derivative's set-swap,
       merge-start, dropped-count, status-crossing and capture-writer
       equivalence tests and its survivors at the ports
   * - ``bc0bcf8``
     - 70 min
     - 40 passed, 0 failed
     - ``.ci/run`` on a clean clone with an empty HOME, beside the top's and
       the derivative's sign-off runs of this pass; with the training-pause
       and lost-signal tests added, the survivors runs with the four train
       runs listed, and the utilization misses listed
   * - ``87663e8``
     - 62 min
     - 39 passed, 1 failed
     - ``.ci/run`` on a clean clone with an empty HOME, beside the
       derivative's sign-off; ``ppm-derivative`` was stopped while it
       compiled, by a kill of processes that named the derivative, meant for
       a sign-off run; run alone on the same clone afterwards it passed (4 of
       4)
   * - ``d3d22c4``
     - 1 h 31 min
     - 47 passed, 0 failed
     - ``.ci/run`` on a clean clone with an empty HOME, beside the release
       top's sign-off run T13b; the top's mutant check ran in full (1,664 s,
       23 of 30, open as listed) and the top's layout checks finished last
