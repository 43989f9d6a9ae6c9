First routed pass
=================

L4 took the partition through the clock tree, routing and extraction for the
first time, with the chains not yet stitched, and sign-off ran every layout,
logic and timing check on it (``signoff run ... --only
logic,layout,decks,timing``, 49 minutes on a loaded machine). Timing, DRC,
LVS, routing, the grid and power passed at the first try:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 862 s
   PASS  slack        36 of 36 items passed, 1494 s
   PASS  routing      6 of 6 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 2215 s
   PASS  power        5 of 5 items passed, 2756 s
   FAIL  ir           0 of 2 items passed, 2923 s
         fail drop/VDD: 1.1383 % (at most 1), 7.97 mV at clkbuf_leaf_10_cclk (53.298, 53.73)
   figures: power_mw=27.679 setup_slack_ns=0.023633 hold_slack_ns=0.011554

Six checks failed, each with a cause of its own:

* ``structure``, ``equiv`` and ``rtl``: the scan ports were unused and every
  flop's scan input looped to its own output, so 9,977 registers' next states
  differed from the netlist and the RTL. The chains are now stitched, and
  ``[[inserted]]`` holds ``scan_en`` at 0 for the comparison.
* ``crossings``: the configuration listed no crossing. The Gray pointers,
  the buffer's single-bit flags, the ring handshake, the qualified buffer
  entries and held bus, and the three reset synchronizers now have entries.
* ``exceptions``: the run read the constraints while they were being edited,
  so the line numbers of two reads disagreed and 26 exceptions seemed to match
  no path. Sign-off now runs on a copy of the sources that nobody edits.
* ``ir``: the partition may drop 1% of the supply. The drop was worst on the
  M1 and M2 rails halfway between M5 straps 10.8 um apart, so the M5 straps
  now stand every 5.4 um.

T5 took the top through the same stages on the partition's routed views. Its
clock tree stage found 5,414 hold violations and inserted 9,621 hold buffers.
A probe of the tree without repair showed where they came from:

.. code-block:: text

   436 g_lane[*].u_capwr.g_bank[*].u_sram.u_macro/wd_in[*]
   240 u_lane3/lane_data[*] <- lane3_data[*]      (the same for lanes 0 to 2)
    54 g_lane[*].u_capwr.g_bank[*].u_sram.u_macro/addr_in[*]

The SRAM inputs need their 50 ps of hold, which is expected. The lane inputs
failed because the top has no ``rclk`` register of its own: its constraints
time the samples against ``rclkN`` at the port, while the partition's view
holds them against its own tree, 150 ps later. The partition now times the
hold of its lane inputs from the ``rclk`` pin and pads them itself, which took
2,400 hold buffers a partition (L5).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup (ps)
     - hold (ps)
     - router violations
     - note
   * - L4
     - ``rxeq_lane``
     - +23.6 (sign-off, slow)
     - +11.6 (sign-off)
     - 0
     - chains not stitched, IR 1.14%
   * - T5
     - ``rxeq_top``
     - +25.9 (flow, slow)
     - +11.6 (flow)
     - 0
     - 9,621 hold buffers at the tree
   * - L5
     - ``rxeq_lane``
     - +20.2 (flow, slow)
     - +10.8 (flow)
     - 0
     - chains stitched, M5 straps every 5.4 um
