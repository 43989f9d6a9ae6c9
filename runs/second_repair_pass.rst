Second repair pass: flickering signal, the derivative's drop and the hand-off
=============================================================================

This pass lays out every level once more, with one RTL mend, the renewed
bench, a grid change at both tops and new outlines that bring both
utilization figures back into their windows. Runs L13, T13 and O9d are what
``make`` and ``make DERIVATIVE=1`` build now, and H6 and H7 their hand-off.

What changed
------------

* Flickering signal. The detector keeps its lock for three missed markers
  after a loss, so the lock gate of the last pass still passed about three
  marker periods of records without signal to training after every loss. A
  lane whose signal was off for 3.5 periods and on for 2.2, again and again,
  folded those records into its biases (b1 of +2 and -2, b2 of 4 or 5), and
  once the signal stayed it never locked again. Each lane's record gate in
  the top now also holds back the last beat of a record whose window has no
  sample at the inner level (x of -8 or less, or 8 or more), so the capture
  writer writes the next record over it. ``tests/signal_flicker`` (both tops,
  every lane, 55 losses in 20,000 ``rclk`` cycles) fails on the earlier top
  (the merge still down 20,043 cycles after the signal returned, every lane)
  and passes now (merge back 706 to 787 cycles after the return, and the
  lane's next update follows).
* Renewed bench. The locked ``tb/`` is that of ``c6c3547``, and the pending
  rows that stood for the old bench's train runs are gone.
* Outlines. The partition is 2.16 um shorter (84.672 x 166.320 um), and both
  tops give the two rows to their band, so both dies keep their size.
* Grid. The 64x64 SRAMs keep only their own M5 straps, and the band's M6
  straps run on over them (*Derivative's drop* below).
* Decision outputs. The layout times ``dec_data`` and ``dec_valid`` with
  50 ps more output delay, for the chip's first buffer that the trial
  instance puts 40 um from the pins.
* Derivative repair price. After placement the derivative's flow stores
  ``set_opt_config -effort high -area_per_period 10`` (*Derivative's timing*
  below).
* Hand-off. The hand-off SDC carries the partition's crossing bounds under
  every instance, and the timing models are written from the flat block.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cells at synthesis
     - utilization at placement
     - router violations
     - setup (ps)
     - hold (ps)
   * - L13
     - ``rxeq_lane``
     - 55,143
     - 71.64%
     - 0
     - +23.3
     - +10.6
   * - T13
     - ``rxeq_top``
     - 75,546
     - 66.37%
     - 0
     - +31.5
     - +10.8
   * - O9
     - ``rxeq_top`` derivative, die 236.79 um tall
     - 74,848
     - 67.16%
     - 0
     - -18.9
     - +10.1
   * - O9a
     - O9b with synthesis aimed at 90% of the period
     - 74,253
     - 65.18%
     - 0
     - -26.0
     - +10.2
   * - O9b
     - derivative, band 67.23 um
     - 74,848
     - 65.34%
     - 0
     - -22.2
     - +10.0
   * - O9c
     - O9b, repairs at ``-area_per_period 10``
     - 74,848
     - 65.34%
     - 0
     - -8.0
     - +10.0
   * - O9d
     - O9c with ``-effort high``
     - 74,848
     - 65.34%
     - 0
     - +2.2
     - +10.1

Slack here is the flow's own figure after routing. The partition's netlist
is L12's (its RTL did not change). The top's count rose from 72,638 in T12:
about 490 cells are the record gates, and the rest is synthesis placing the
engine's slots and gradient pipelines differently (``scripts/unit_area.py``:
gradient 14,805 to 16,169 cells, slots 11,770 to 12,449). O9d was rebuilt in
``build/derivative`` from the committed settings and gave the same DEF.

Derivative's timing
-------------------

O9 and O9b missed setup on engine paths from the slots into the gradient
unit (``u_slot.delta`` and ``x_e2`` to ``u_triple.delta_x``), a chain of
full adders that synthesis already estimated 32 ps short. The flow's slack
went from +5.2 ps after the clock tree to -28.5 ps on the first extracted
routes, and the repairs stopped there:

.. code-block:: text

   [INFO RSZ-9933] Room was not short (5462 um^2 free, 34.1 % of the cells): further steps gained less than they cost (rows marked x). At this slack 1 % of the period is worth 2.7 % of area.
   [INFO RCX-0970] The rounds end short of the target (setup, limits), since repair_timing fell short of the target in round 2

With a third of the band free, the repairs may spend more area on a
picosecond here. O9c raised the price of a period to 10 times the area
(-8.0 ps) and O9d also ran the repairs at high effort, which closed in the
third routed round (+2.2 ps, TNS 0). Aiming synthesis at 90% of the period
(O9a) made the estimate worse, not better, and was not kept.

Derivative's drop
-----------------

O8's sign-off failed ``ir`` with 17.6% on VSS at lane 2's weight bank, whose
own M6 straps ended at its edges while the nearest VSS strap of the M7 pairs
passed 0.1 um west of it. The 64x64 SRAMs now keep only their M5 straps,
which join every M4 bar to the band's M6 straps, and these run on over the
macro to the M7 straps of both rails wherever the macro stands. A probe on
O8's placement (``flow/probe/ir_grid.tcl``, the sign-off configuration's
powers and feed points, the router's own solver) gave 55 mV at lane 2's bank
before and 6 mV after; its figures away from the banks did not match
sign-off's and were not used. Sign-off's ``ir`` on O9d:

.. code-block:: text

   drop/VDD: 1.6581 % (at most 2), 11.6 mV at u_train.g_lane[1].u_wbank.u_sram.u_macro (129.46, 223.584)
   drop/VSS: 1.7979 % (at most 2), 12.6 mV at u_train.g_lane[2].u_wbank.u_sram.u_macro (245.236, 223.584)

Hand-off
--------

Run H6 (``make handoff check-model check-model-planted trial-instance`` on
T13) and H7 (the same with ``DERIVATIVE=1`` on O9d):

.. list-table::
   :header-rows: 1

   * - figure
     - T12 (H4)
     - T13 (H6)
     - O9d (H7)
   * - model against flat block, worst port
     - -6.6 ps, 4 ports beyond 5 ps
     - -4.1 ps (``scan_in[5]``, shift, typical)
     - -2.3 ps
   * - planted model
     - misses by 49.1 ps
     - misses by 49.8 ps
     - misses by 49.8 ps
   * - trial, func slow setup
     - -12.8 ps at ``dec_data[121]``
     - +37.3 ps at ``dec_data[120]``
     - +18.4 ps at ``dec_data[26]``
   * - partition bounds in the SDC
     - none
     - 20 under each instance
     - 20 under each instance

The models were written over the partition's Liberty view, where the
partition's ``cclk`` pin is one lumped load. The top's leaf buffer that
drives ``u_lane3/cclk`` alone was timed 3.0 ps slower there than against the
partition's own wires, and with the view's arc and the model's boundary
``scan_out[0]`` to ``[3]`` lost 5.4 to 6.6 ps in shift. Written from the flat
block, the models of T12's build agreed within 2.5 ps, and those of this pass
within 4.1 ps.

The hand-off SDC now applies the partition's own crossing bounds (the
450 ps Gray-pointer bound, the flag, entry and handshake bounds, each with
its ``set_false_path -hold``) under every instance with full pin names. Read
back on the flat netlist of T12's build, the bound to
``u_lane3/u_eb.u_wptr_sync.stage[0]$_DFF_P_/D`` leaves +318.4 ps against
450 ps, where without it the pin was timed as an ordinary ``rclk3`` to
``cclk`` path and failed by 46.5 ps.

Sign-off
--------

Each level ran the whole sign-off command on this build: the partition
first, with ``--record`` (``-j 8``), then the release top (``-j 5``) and the
derivative (``-j 5``), both with ``--record``. The partition's run was
repeated once its extra bench had landed, and the release top's once the
partition had passed.

.. code-block:: text

   SIGNOFF FAIL rxeq_lane (not signed off): 26 passed; failed: mutants
   SIGNOFF PASS rxeq_lane: 27 passed
   SIGNOFF FAIL rxeq_top (not signed off): 26 passed; failed: mutants, levels; open: size
   SIGNOFF FAIL rxeq_top_derivative (not signed off): 27 passed; failed: mutants; open: size
   SIGNOFF OPEN rxeq_top (not signed off): 27 passed; open: mutants, size

T13's ``levels`` check read the partition's run while that was being
repeated, which then still said FAIL. The derivative started after the
partition had passed.

.. list-table::
   :header-rows: 1

   * - figure
     - L13
     - T13
     - O9d
   * - setup, worst over modes and corners
     - +29.2 ps
     - +36.8 ps
     - +8.2 ps
   * - hold
     - +10.0 ps
     - +10.2 ps
     - +7.2 ps
   * - static drop, worst rail
     - 0.85%
     - 1.78% (VSS), VDD 1.56%
     - 1.80% (VSS), VDD 1.66%
   * - power (workload)
     - 29.74 mW
     - 269.57 mW with the partitions
     - 275.20 mW with the partitions
   * - drc
     - 36 of 153 windows clean
     - 190 of 950 windows clean
     - 192 of 960 windows clean
   * - size
     - 55,143 cells, passes
     - 75,441 counted, over 48,000
     - 74,558 counted, over 48,000
   * - bench
     - 17 of 17
     - 20 of 20
     - 20 of 20
   * - coverage, lines and branches
     - 100%, 99.3%
     - 99.5%, 98.1%
     - 99.5%, 98.6%
   * - mutants, all and control
     - 29 of 30, 17 of 20 (23 of 30 by the locked bench)
     - 22 of 30, 18 of 20
     - 20 of 30, 20 of 20

Partition's mutants
-------------------

The first sign-off run of L13 failed only ``mutants``: with the renewed bench
23 of the 30 mutants drawn over all modules were caught (at least 26 needed),
against 28 in L9 and L10 with the old bench on the same draw. Six of the seven
survivors were in the equalizer's data path (carry-save rows of both layers,
a weight copy bit and a weight digit's recoding), which needs weights that no
train run gives. ``tests/lane_weights`` is a second bench of the partition,
given to sign-off as an extra bench: it loads 36 random weight sets a run on
the weight port and checks every word's decisions and every capture record
against the reference. With it the check caught 29 of 30. The survivor left
is the elastic buffer's ``too_full`` read gate, which acts only once the read
side sees more than eight entries. The release bars count the locked bench
alone, so the partition would not pass them.

Tops' mutants
-------------

The release top's check caught 22 of 30 (T13). Of the eight survivors, four
are in the lanes' weight paths (lane 2's weight register and weight copy,
lane 0's layer-2 row) and the engine (a bit of slot 4's layer-1 product),
one is the record gate's window term, one lane 2's status load, and two are
equal at the ports by the argument of the pending list. ``tests/top_units``
forces random weight sets on every lane's weight port inside the top,
chosen windows at the record gate and records of two weight sets into the
engine, and checks decisions, records and every accumulate against the
reference; a planted copy of each of the five first survivors fails it. As
an extra bench it stopped the mutant check at its build (``Can't find
definition of 'wt_valid' in dotted variable/method: 'dut.wt_valid'``), since
the check compiles the benches against the flattened mutated netlist, so it
runs in CI as a project test only. ``tests/quiet_records`` reaches the window
term through the ports (lanes locked on clean markers with samples below the
inner level between them, and no lane may update) and is the tops' extra
bench: with it the release top's check caught 23 of 30 in a run of the mutant
check alone. The derivative's run (O9d) came before that bench and caught
20 of 30. Both misses stand in ``signoff/pending``.

Not run or not checked
----------------------

* The extra benches' runs count for coverage and mutants only, and sign-off's
  bench check runs the main bench alone. The release bars count the locked
  bench alone.
* The derivative's mutant check was not run again with the quiet-record
  bench, and no planted copy of its two engine survivors (29 and 30) was run
  through ``tests/top_units``.
* The hand-off SDC's bounds were read back on the flat netlist of T12's
  build, not T13's; H6 and H7 wrote and used the new SDC in every model and
  trial run.
* The IR probe's figures away from the banks did not match sign-off's and
  were not used.
* ``make lane-outline`` sizes from the scan netlist and reads 70.2% on the
  new outline, where placement gives 71.64%.
