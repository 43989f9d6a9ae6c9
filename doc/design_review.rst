Design review of muharraq-rxeq
==============================

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case, and the plan was changed to answer
it. R1 to R12 are the findings on the first plan. S1 to S4 are cases raised
later against the merge, alignment and training design, and reviewed the same
way. D1 to D7 are the findings on the plan's section Derivative at 1.7 to 1,
D8 to D12 those on its paired engines, and D13 to D20 those on its area
recovery, each from a review with only the requirements, the interface and the
plan. D21 to D27 are faults found in the built design, each shown with a
failing test or run. The fixes are part of *Plan of muharraq-rxeq* and
*Interface of muharraq-rxeq*.

Bench runs are named by their ``test=`` argument. The status column records
whether the covering test or run has passed, and it is updated from the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - One accumulate a parameter a record asks 3.75 accumulates a cycle of a
       bank port that takes one. The engine falls to one record in 15 cycles
       and most records are dropped.
     - high
     - The engine interleaves the lanes record by record, sums each parameter
       over a group of records and issues one burst a group. Recompute weights
       come from top registers, not from the bank.
     - ``test=workload`` (no dropped record, bank drain within the fill time),
       ``test=train``, and a bank controller test with accumulates every cycle
       on one word
     - passed (``test=workload``, ``test=train``, ``tests/wbank``)
   * - R2
     - Lanes at +200 and -200 ppm drift apart by a word every 2,650 cycles.
       The leading lane's latency passes the bound within the simulation, and
       any FIFO depth overflows in time.
     - high
     - The lanes share one transmitter's long-term rate, and the merge FIFOs
       absorb idle-cycle differences and wander only. S2 adds room for drift
       in the test condition.
     - ``tests/ppm`` at a common offset of -200, 0 and +200 ppm with wander
       and skew a lane, and at distinct static offsets
     - passed (``tests/ppm``)
   * - R3
     - A reset pulse on one lane stops the pops. The other lanes keep about 24
       extra words for good, and a longer outage overflows them and slips
       those lanes by a word.
     - high
     - A reset, an unlock or a merge fault on any lane flushes all four FIFOs
       and restarts alignment, and the FIFOs start again together (refined by
       S1).
     - ``test=reset_r`` (each lane alone in traffic, alignment and latency
       after recovery), ``test=overflow``
     - passed
   * - R4
     - A short ``rrst_n`` pulse clears the write pointer after the read side
       has left reset. The read side sees a wrapped pointer difference and
       reads unwritten entries for hundreds of cycles.
     - high
     - Each side's reset is synchronized into the other domain, and each side
       stays held until its copy of the other pointer has read zero. Minimum
       reset lengths are given for each clock, shift included.
     - ``test=reset_min``, ``test=reset_r``, ``test=reset_c``
     - passed
   * - R5
     - The top adds at least 2 cycles and up to 2 more of waiting. A
       partition that uses all 16 cycles misses the bound at the port. A
       deskew of 0 to 31 cannot correct a lane 32 words early.
     - medium
     - The partition takes at most 12 cycles and the top 4, checked at the top
       port. ``dsk_delay`` runs from 0 to 32 over 33 entries.
     - ``test=skew`` (latency at deskew 0 and 32), ``test=workload``
     - passed, 15 cycles at most against a bound of 18 measured from the write edge
   * - R6
     - A commit that switches both layers in one cycle computes the words
       between the layers with old layer-1 and new layer-2 weights.
     - medium
     - The commit travels with the first word of the new set, and each layer
       switches when that word reaches it.
     - ``test=model`` (every decision and error word across commits)
     - passed
   * - R7
     - A record can wait about 2,100 cycles. A commit in that time pairs its
       old errors with new activations, and which records are hit depends on
       hand-over timing.
     - medium
     - Each record carries its weight-set number and is recomputed with that
       set. The top keeps the current and previous sets, and the update
       interval is at least 12 groups.
     - ``test=train`` (gradients and weights against the model over several
       update intervals)
     - passed; at STEP_SHIFT 7 four updates a lane are matched over
       candidate switch points, the masters to within 0.38 of a step by the
       fourth
   * - R8
     - A 3-bit control crossing bit by bit from 011 to 100 can show any code
       for a cycle. A ring reset alone returns running ``cclk`` controls to
       their defaults.
     - medium
     - Controls cross as one held bus through a four-phase handshake, and the
       ``cclk`` copy resets with ``crst_n`` only.
     - ``test=ring`` (writes in traffic), ``test=reset_rg``
     - passed
   * - R9
     - Counted bottom-up the top is about 45,000 cells, not 32,000, and with
       the macros it fills a band of 50 um.
     - high
     - The band grows and first synthesis sets the outline. The merge FIFOs
       stay small (8 words, 24 after S2, which the plan's outline includes).
     - first synthesis cell count of the top, placed top utilization
     - measured: 70,214 cells at the top's synthesis and the band 66.6% at
       placement (run T8); 69.3% routed in run T6
   * - R10
     - Twelve macros with their pin channels need about 200 um of band.
       Centred, they cover the band over lanes 1 and 2 and leave slivers for
       those lanes' logic.
     - medium
     - Each lane's macros sit above its own partition with the lane's logic
       beside them. The engine sits in the middle and reaches the banks
       through pipeline registers.
     - placed top picture and congestion, distance of each lane's logic to
       its partition pins
     - passed at placement (runs T3, T4) and routed without overflow or
       router violations (run T6)
   * - R11
     - A weight bit drives 132 gate inputs in layer 1 and 160 in layer 2. A
       buffer tree for that load takes a large part of the cycle.
     - medium
     - Replicas at about 24 gate inputs each, about 800 weight flops a lane,
       placed beside their multipliers.
     - placed slow-corner timing of the partition, worst paths from weight
       registers
     - passed routed, +21.1 ps at sign-off (run L8; +26.6 ps in run L5)
   * - R12
     - ASAP7 has no flop with a synchronous reset. Resetting all flops puts a
       gate in front of each D, about 13% of a partition's cells.
     - medium
     - Only control state resets. Datapath and storage registers are
       qualified by valid bits.
     - four-state simulation (no control output unknown after reset)
     - passed (``tests/fourstate``): no control output is unknown after
       reset, and a copy with a reset removed fails
   * - S1
     - The merge FIFOs start in one common cycle, but the lanes' words of one
       transmit time arrive up to a few cycles apart. A lane whose word came
       just before the start stays one word ahead, and each later pop pairs
       words a word apart.
     - high
     - Each FIFO starts at its lane's marker word, and each marker pop
       checks that all four words are the marker. A failed check restarts the
       merge.
     - ``test=skew`` (distinct skews, word-aligned output), ``tests/ppm``
     - passed
   * - S2
     - At distinct static offsets the leading lane gains a word every 2,650
       cycles, about 15 in 40,000. An 8-word FIFO overflows within the ppm
       simulation, and the lane's wait breaks the latency bound.
     - high
     - Merge FIFOs of 24 words (8 for idle cycles and wander, 16 for drift),
       and the wait in the FIFO counts as the lane's deskew in the latency
       bound.
     - ``tests/ppm`` at distinct static offsets (no buffer overflow, no merge
       restart, latency within the bound with the wait as deskew)
     - passed
   * - S3
     - A lane skewed by a number of symbols that is not a multiple of 20 has
       its marker across two words. A whole-word deskew cannot align it, and a
       detector that looks at offset 0 only never locks.
     - high
     - The detector tests all 20 offsets, and the partition's symbol shifter
       (``dsk_shift``, 0 to 19) corrects the rest before the deskew line.
     - ``test=skew`` with skews that are not multiples of 20 symbols
     - passed
   * - S4
     - After a lane outage, records captured before it can reach the engine
       when their weight set is no longer held at the top. Recomputed with
       another set, their gradients differ from the model's.
     - medium
     - The engine discards a record whose set is neither the lane's current
       nor its previous one and counts it in ``STALE_N``.
     - ``tests/stale/run.sh``, the engine with the weight sets driven
       directly (``STALE_N`` and group sums against the records); the
       testbench checks that ``STALE_N`` stays 0
     - passed; the ports cannot produce a stale record (*Interface of
       muharraq-rxeq*, section Training), so the discard is shown by the
       engine's own test
   * - D1
     - A tile that reads a record's four beats and then runs its 12 phases
       takes at least 17 cycles a record, since the weight set's field comes
       in the last beat. A bank then drains in 64 x 17 = 1,088 cycles or more,
       against 1,084 to fill one, and records are dropped every bank period.
     - high
     - The tile reads the next record during the current one's phases, into
       a second record register of 256 bits, so that a record takes 16 cycles
       in steady state and the hand-over keeps its 60 cycles. The register is
       priced in the estimates.
     - the testbench's status checks (``DROPPED_N`` stays 0) in every run at
       full capture rate, on the tiles' RTL
     - open, tiles not built
   * - D2
     - The plan said the trained sets are bit for bit the release's. A tile
       commits a new set some cycles later than the shared engine, the lane
       switches later, and a record captured in between carries the old set
       and other errors, so the next group's sums and the sets drift apart.
     - medium
     - Claim withdrawn. The sets follow the same rule from the records that
       reach each group, and the testbench predicts them from record runs at
       every start its switch window allows, so it does not depend on the
       commit's cycle.
     - the testbench's ``train`` runs on the tiles' RTL
     - open, tiles not built
   * - D3
     - The plan's 250 nets across a lane group do not follow from its own
       table: without the engine and its links 339 of O4a's 964 remain at
       x = 140 um, and a tile adds its stream to the weight copy, its controls
       and its status (about 50). Where a lane's macros stand between its
       capture channel and its logic, its record stream and ``cap_*`` still
       cross its own group.
     - medium
     - The plan now gives about 390 nets, a lane's own streams kept off its
       group by placing the tile's engine on the side of its logic, and 650
       as the bar to meet, measured at every line through each group.
     - ``scripts/crossings.py`` on the tiles' placement, every line through
       a group
     - open, tiles not built
   * - D4
     - The tiles' area was priced at 0.15 um2 a cell, while the released top
       measures 0.184 um2 (12,899 um2 for 70,214 cells), so 9,800 cells take
       about 1,800 um2, not 1,400. The second record registers add more.
     - medium
     - Repriced at 0.184 um2 a cell with the record registers: about 11,100
       cells and 2,050 um2. The four weight updates are the release's, one a
       lane already, and cost nothing new.
     - synthesis of the tiles' RTL
     - open, tiles not built
   * - D5
     - The plan sized the derivative's band for the floorplan check's upper
       bound of 72%, but the top's target is 66% (the project's utilization
       check holds it within a point). From O4a's 80.5% the band must shed
       about 3,470 um2 before the tiles and 5,500 um2 with them, more than 40%
       of its cells.
     - medium
     - The plan now sizes for 66% and states that the tiles alone cannot
       reach it. The band must lose about 5,500 um2 of cells or take them into
       the strip, which the data flow has to justify.
     - the utilization check (``scripts/physical.py utilization``) on the
       derivative's placement
     - open, not met
   * - D6
     - The interface lets a weight write come with its commit, the write
       belonging to the set. The ring master's copy took the set before that
       write shifted in, so every ``WEIGHT_N_k`` would read one parameter off.
     - low
     - The copy takes the set with a write of the commit's own cycle
       included. The update does not send both in one cycle today.
     - ``tests/weight_copy/run.sh``: a quarter of the sets commit with their
       last write, and a copy without the fix must fail
     - passed
   * - D7
     - The weight copy has no reset. After ``crst_n`` alone it shows the old
       trained set, and after power-up an undefined one, until the default set
       is committed about 56 cycles later, and a handshake round can sample it
       then. ``WEIGHT_N_k`` is 0 after reset in the register table. The
       release's copy in the engine behaves the same way.
     - low
     - A loaded flag a lane, cleared by the core reset and set by the first
       commit, holds the copy's output at 0 until then. The set register
       keeps no reset, as datapath registers do.
     - ``tests/weight_copy/run.sh``: the copy's output must be exactly 0 in
       four states from each reset to the first commit after it, and a copy
       without the flag must fail. A ring read is not tested.
     - passed
   * - D8
     - The paired engines add about 1,100 cells to O4b's, so the band holds
       about 81.3% of its core against the top's 66%. Moving lane 3's writer
       and banks to the strip would still leave 74.2%.
     - high
     - The plan states the band's density and the area still to shed, and
       run O5 is judged on the utilization check as well as on routing.
     - ``scripts/check_floorplan.py`` and ``scripts/physical.py utilization``
       on the derivative's placement
     - not met at the goal's area: O5b's band at 82.2% (82.5% by the
       utilization check), and its repair found no room. O6 on 101,001 um2
       places the band at 69.8% and routes, and the utilization check gives
       70.6% against 66% within a point. Met at the goal by O7e (94,452 um2):
       the band at 73.6% routes and repairs, and the utilization over band and
       strips is 66.97%
   * - D9
     - The capture writer sits in its group's channel, behind the inner bank
       and the weight bank from the engine's side, so each lane's read stream
       (89 nets) crosses part of its own group, lane 2's ``cap_*`` cross its
       inner bank, and the controls and status of lanes 0 and 1 now run east
       across both middle groups. Lines through lane 1's and lane 2's groups
       carry about 540 and 630 nets, not 340.
     - medium
     - Claim withdrawn. The plan gives the count as measured on the pairs'
       placement, and each lane's ``dec_data`` pins stand above the lane's
       logic, not above its SRAMs.
     - ``scripts/crossings.py`` on O5's placement
     - measured (O5): 916 nets at x = 140 um, 566 at 187.5 um, 1,140 at
       325 um
   * - D10
     - The rows between lane 0's and lane 1's groups (at most 72 um wide,
       about 4,400 um2) cannot hold engine A (about 3,100 um2) and the two
       lanes' logic that faces it at 66%, so part of the engine stands under
       a group and its wiring crosses that group.
     - medium
     - The plan no longer says that an engine's wiring stays between its
       groups. O5 measures where the engines spill.
     - ``scripts/crossings.py`` on O5's placement (engine nets by line)
     - measured (O5): engine B spreads over lane 3's group, 328 of its nets
       at x = 325 um
   * - D11
     - The fallback of lane 3's writer and banks in the strip does not fit as
       written: two banks facing across the channel need 50.7 um, the strip
       has 26.6 um inside the core, and a stack of the two leaves 9.9 um
       beside them and covers the ring master's place.
     - medium
     - Fallback withdrawn from the plan.
     - none
     - closed
   * - D12
     - The slot map of the three-position phases was not stated. Positions
       m = 21 and 22 would read the set and sequence fields as samples and
       errors if the window were read from the record's words.
     - low
     - No fault in the RTL: the window and error lines are registers of their
       own, loaded from the record and shifted with zeros behind them, so
       positions past the record see zeros, as in the shared engine. The plan
       now states the map (position m = 3c + k - 1 in phase c, slot k).
     - ``tests/stale_pair/run.sh``: every accumulate of six groups equals the
       reference gradient sums exactly, with random windows and errors
     - passed
   * - D13
     - The interface does not fix the cycle in which the merge starts. The
       lanes' deskewed marker words come within a cycle of each other, and a
       start between them puts two lanes' FIFOs on one marker and two on the
       next, 128 words apart. The leading FIFO is written while full about 21
       cycles later and the merge restarts. In the review's own model of the
       interface about 1.3% of starts at a random cycle split so. The same
       holds at 24 words.
     - medium
     - No fault. A lane locks on its marker word and the valid word after
       it, and the start reaches the FIFOs seven cycles after that word of
       the last lane to lock, at least eight cycles after every lane's marker
       word of the period, so all four FIFOs begin on the next period's
       markers. The interface now fixes the start.
     - ``tests/merge_start/run.sh``: 1,500 alignments with the lanes' marker
       words from two cycles before to two cycles after lane 0's, no restart,
       and a copy that starts among the marker words is caught
     - passed (``tests/merge_start``)
   * - D14
     - The 19-word budget leaves no word for a deskew that is a word off. A
       measured lead of 33 is loaded as 32, and with lanes at +200 and -200
       ppm the leading FIFO overflowed at cycle 39,360 in the review's model,
       inside the 40,000 cycles of the specification's simulation.
     - medium
     - The merge FIFO holds 20 words: 2 for idle-cycle differences, 1 from
       write to pop, 1 for the deskew's rounding and 16 of drift.
     - the testbench's drift run on the derivative (``tests/ppm/run.sh``)
     - passed: the drift run's largest fill is 16 of 20 words, at cycle
       37,390 on the lane at +200 ppm, and a planted 16-word FIFO fails
   * - D15
     - Lane 3's merge FIFO and alignment detector work on ``u_lane3``'s
       ``dec_*`` and ``dsk_*`` pins at the west end of its north edge and on
       ``dec_data`` west of lane 3's group, 60 to 90 um from the strip. Moving
       them there adds 100 to 150 nets along lane 3's group, where the SRAMs
       block M2 and M4.
     - medium
     - The plan states where their pins lie and that their wires run along
       the band's lower rows, below the SRAMs, and gives the measured
       crossings. The move stays because the band needs the area.
     - ``scripts/crossings.py`` on O7d: 876 and 942 nets at x = 340 and
       360 um, with 2,520 and 3,861 free tracks; routed with no router
       violation
     - measured
   * - D16
     - The floorplan table counted the move of lane 3's units to the strip
       twice, since O7c had already placed them there. Read otherwise, the
       recoveries bring the band to about 70%, and a 1.70 to 1 die of the
       goal's area would do. The band's 241 rows include the margin.
     - medium
     - The plan says that O7c includes the move, so only the RTL recoveries
       lower the band, to about 73%, and that a 1.70 to 1 die's 61.8 um band
       would hold the same cells at about 77%. The row count is 237 rows of
       cells.
     - ``scripts/check_floorplan.py`` on the placed O7 runs
     - measured: O7e places the band at 73.6%
   * - D17
     - With the engine's staging gone, the default set streams into the
       previous-set register after ``crst_n`` and the commit swaps the two,
       so the previous set holds the unwritten contents from before the
       reset. If its number read 0, a record of set 0 would match it.
     - medium
     - No fault: as before the change, the previous set is never chosen
       while its number equals the current set's, which is the case after
       the first commit after reset.
     - ``tests/set_swap/run.sh``, reset case: sets planted before
       ``crst_n``, records of set 0 after the default set's commit, and a
       copy that takes the previous set on equal numbers is caught
     - passed (``tests/set_swap``)
   * - D18
     - The plan's count of records between a commit and the next fold (192)
       ignored the records read before the fold's commit, and the stale
       rule's text in the interface says that a set lives until set s + 2 is
       committed, while its register is now written from the fold that makes
       set s + 2.
     - low
     - The plan counts 172 records (12 groups less those read before the
       fold's commit, about 169 for a lane served in every slot) against at
       most 132 waiting. The interface states the derivative's rule.
     - ``tests/set_swap/run.sh`` (a record of the previous set during a
       stream is discarded and counted); ``tests/stale_pair/run.sh``
     - passed
   * - D19
     - The reset domain of the weight copy's flag was not stated. If
       ``rgrst_n`` cleared it, ``WEIGHT_N_k`` would read 0 indefinitely after
       ``rgrst_n`` alone with training disabled, since no commit follows.
     - low
     - The flag is cleared only by the core reset (``crst_n``), in the copy's
       own ``cclk`` domain. The interface says so.
     - ``tests/weight_copy/run.sh`` (the flag after the core reset); a ring
       read after ``rgrst_n`` alone is not written
     - partly covered
   * - D20
     - The plan's section Status at its source still said that the copy has
       no reset, and the interface's Merge section and the plan's Merge FIFO
       depth still gave 24 words for the derivative.
     - low
     - Both documents now give the derivative's figures beside the release's.
     - none (documents)
     - closed
   * - D21
     - With training disabled a lane's group bursts kept issuing and its
       group count ran on, so the first fold after the enable held every group
       accumulated meanwhile (35 to 56 groups at UPD_GROUPS 16 and 12), and
       the set it made erred on 7% to 33% of the symbols.
     - high
     - The hold starts at the U-th group whatever the enable, and the fold is
       issued once training is enabled, without an accumulate. Records that
       arrive meanwhile are dropped and counted.
     - ``tests/train_pause/run.sh``, both tops, with three planted copies;
       the reference model's ``test_fold_waits_for_training``
     - passed
   * - D22
     - A lane that lost its signal for 8,000 ``rclk`` cycles during training
       trained itself on decisions of a zero input to a solution that the
       decision-directed error then held, and never locked again without
       ``crst_n``.
     - high
     - Only the records of a lane whose alignment detector is locked at a
       record's first beat are trained. The locked bench expected the old
       rule, and its change is a commit of its own.
     - ``tests/lost_signal/run.sh``, both tops, every lane, with the earlier
       top as a planted copy
     - passed
   * - D23
     - A core reset in a handshake round cleared ``req_seen`` while the
       request was high, so ``held_status`` was loaded on every ``cclk`` edge
       of the reset while ``rgclk`` could take it, which breaks the crossing's
       waiver and its 711 ps bound.
     - high
     - The load waits for the end of the core reset, and ``req_seen`` and the
       acknowledge follow the request through it.
     - ``tests/status_xfer/run.sh``, 400 shortest core resets stepped across
       a round, with the earlier load as a planted copy
     - passed
   * - D24
     - The top's grid laid M8 straps over the whole die and put its supply
       pins there, while the requirements let the top route only to M7.
     - medium
     - The grid ends at M7, whose straps are the supply pins. The static drop
       is taken with the chip's M8 straps crossing them every 10.8 um, which
       the integration notes state.
     - sign-off ``routing`` and ``ir`` on T12 and O8; the floorplan check
       holds the supply pins to M7
     - passed on both tops (1.78% on the release, T13; 1.80% on the
       derivative, O9d, since the 64x64 SRAMs reach the band's M6 straps)
   * - D25
     - The alignment detector keeps its lock for three missed markers after a
       loss, so a lane whose signal came and went (3.5 marker periods off,
       2.2 on) still trained mostly on records without signal, and never
       locked again once the signal stayed.
     - high
     - A record is also left out when no sample of its window reaches the
       inner level, whatever the lock.
     - ``tests/signal_flicker/run.sh``, both tops, every lane, with the
       earlier gate as a planted copy; the reference model's
       ``test_record_signal_at_inner_level``
     - passed
   * - D26
     - The hand-off SDC was written from the top's constraints alone, so a
       chip team timing the flat block lost the partition's crossing bounds,
       the 450 ps Gray-pointer bound among them, and timed those pins as
       ordinary paths between clocks.
     - medium
     - The hand-off SDC applies the partition's crossing bounds under every
       instance, with their reasons.
     - the SDC read back on the flat netlist of T12's build (*Second repair
       pass* in the run records); the run that writes it stops if a bound
       finds no pin, as a planted misspelling showed
     - passed
   * - D27
     - The timing models were written over the partition's Liberty view,
       whose ``cclk`` pin is one lumped load, so the model gave
       ``scan_out[0]`` to ``[3]`` up to 6.6 ps less setup slack and 3.7 ps
       more hold slack in shift than the flat block.
     - low
     - The models are written from the flat block.
     - ``make check-model`` and ``make check-model-planted`` (runs H6, H7)
     - passed
