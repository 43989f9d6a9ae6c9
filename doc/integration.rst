Integration of muharraq-rxeq
============================

The chip instances ``rxeq_top`` once, with ``HIDDEN`` at its default of 2. The
block takes the four lanes' samples on its south edge, gives the merged
decisions to the FEC on its north edge and joins the chip's register ring on
its east edge. Its ports, registers and behaviour are specified in *Interface
of muharraq-rxeq*, and its floorplan and clock trees in *Plan of
muharraq-rxeq*.

Every figure and table in these notes comes from our run of ``make handoff``,
``make check-model``, ``make check-model-planted`` and ``make trial-instance``
(run H6) on the routed build
of run T13, whose die is 374.976 x 249.48 um (*Second repair pass* in the run
records), unless it names another run. The tables
marked *generated* are copies of files that ``make handoff`` writes, and
``make integration-doc`` copies them in again after a rebuild.

Views
-----

``make handoff`` collects the views from the routed levels into
``build/handoff``. It needs both levels routed (``make all``).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``rxeq_top.gds``
     - the routed top with the four partitions' layouts merged in. The SRAMs
       are the platform's models and have no layout of their own
   * - LEF
     - ``rxeq_top.lef``
     - abstract of the top: outline, every signal pin with its layer and
       rectangle, ``VDD`` and ``VSS`` as pins on their M7 straps, M1 to M7
       closed over the outline around the pins, M8 and above free
   * - Liberty
     - ``rxeq_top_slow.lib``, ``rxeq_top_typical.lib``, ``rxeq_top_fast.lib``
     - timing model of the routed block, taken flat (the top's netlist with the
       partition's under each instance, and both SPEF files), one corner a
       session: setup and hold at every input, clock to output at every
       output, the clock-tree path of each clock, pin capacitances and limits.
       Early delays stand in a second arc group of each output, marked with
       ``sdf_cond``, so a timer that reads both groups takes the earlier for
       hold
   * - netlist
     - ``rxeq_top.v``, ``rxeq_lane.v``
     - Verilog of the top and of the partition it instances four times, scan
       chains stitched
   * - SPEF
     - ``rxeq_top.spef``, ``rxeq_lane.spef``
     - parasitics of each level. ASAP7 has a single set of extraction rules,
       so one SPEF a level serves every corner, and the corners differ only in
       the cells' timing. The partition's file is read under each of
       ``u_lane0`` to ``u_lane3``
   * - SDC
     - ``rxeq_top.MODE.CORNER.sdc``, for ``func`` and ``shift`` at the slow,
       typical and fast corners
     - clocks, uncertainty, derates, port drivers and loads, the port budgets
       as numbers from the clock ports and every exception, each with its
       reason. The files source nothing and call no procedure of our own
   * - clock report
     - ``clocks.rst``
     - insertion to the earliest and the latest leaf, skew, clock-pin
       capacitance and the port transition of each clock at each corner
   * - tables
     - ``pins.rst``, ``chains.rst``, ``budgets.rst``
     - the generated tables in these notes

The port budgets in the project's constraints count from the mean clock
arrival at the block's registers, through a procedure of the sign-off tool that a
chip's tools do not have. The hand-off SDC is written from the flat block (the
top's netlist with the partition's under each instance, and both SPEF files)
at each corner, and each budget becomes a number from the clock's edge at its
port: the budget plus the reference register's late arrival for an input's
setup, plus its early arrival for hold, and less its early or late arrival for
an output. That is why the files come one for each corner. The run that writes
them times every port both ways and fails if a number gives more slack than the
reference register. At the outputs the numbers are up to 37.8 ps (slow), 20.3
ps (typical) and 15.1 ps (fast) more pessimistic, because a number at the
port cannot carry the credit for the clock path that the launching and the
reference register share. At the inputs both forms agree. The SDC's 5% derates
apply to the timing model as to any cell, and with them the model gives the
flat block's slack within the tolerance below.

Timing model check
~~~~~~~~~~~~~~~~~~

``make check-model`` places the Liberty model once in a wrapper with the
block's port names, reads the hand-off SDC and compares the worst setup and
hold slack at every port with the flat block's under the same SDC, in both
modes at each corner. A port must agree within 5 ps. The reset ports are
bounded by ``set_max_delay -ignore_clock_latency``, which the model cannot
follow because its arcs count from the clock port, so there the model may only
be pessimistic.

The largest differences in run H6 were these. No port was timed on one side
only, and no port differs by more than 5 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - ``func``
     - ``shift``
     - reset ports, model pessimistic by
   * - slow
     - -2.0 ps (``dec_data[136]`` setup)
     - +3.8 ps (``scan_in[5]`` hold)
     - up to 361.5 ps
   * - typical
     - -1.5 ps (``dec_data[46]`` setup)
     - -4.1 ps (``scan_in[5]`` setup)
     - up to 237.5 ps
   * - fast
     - -1.2 ps (``dec_data[106]`` setup)
     - -3.9 ps (``scan_in[5]`` setup)
     - up to 167.3 ps

The model is written from the flat block. Written over the partition's own
Liberty view, where each partition pin is a single lumped load, it gave
``scan_out[0]`` to ``[3]`` up to 6.6 ps less setup slack in ``shift`` than the
flat block and up to 3.7 ps more hold slack, because the top's clock buffer
that drives ``u_lane3/cclk`` alone was timed against that load.

A negative difference means the model gives less slack than the block. The
reset figures mean that a chip timed with the model sees a reset's release
needed up to 362 ps earlier than the block needs it, which is safe.

The timing views that the routed level writes for itself come from the
layout's constraints, which take setup off the scan inputs so that repair sees
only their hold. Those views have no setup arc at ``scan_in[0]`` to
``scan_in[8]``, and the first comparison missed for that reason in every
``shift`` run. ``make handoff`` therefore writes the models again with the
scan inputs' setup, and checks every model for a setup arc at each input.

``make check-model-planted`` runs the same comparison on a copy of the slow
model with the rise and fall tables of ``lane0_data[0]``'s first setup arc
raised by 50 ps, and expects it to miss. In run H6 it missed at that port
alone, by 49.8 ps (block 264.8 ps, model 215.0 ps).

Trial instance
~~~~~~~~~~~~~~

``make trial-instance`` (not run in CI) reads only the hand-off LEF, Liberty
and SDC into a fresh folder, ``build/trial``, as a chip team would. OpenROAD
places the block in an outline 40 um larger on each side, puts a
``BUFx4_ASAP7_75t_R`` on each data port and a ``BUFx12f_ASAP7_75t_R`` on each
clock port, places the chip's pins and the buffers, estimates the wires from
placement and times the boundary with the model and the SDC of each mode and
corner. The SDC's exceptions on inner pins of the block (eight of the top's
own and 20 under each partition instance) are left out, because a model has
no inner pins.

In run H6 every boundary path met:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +37.3 ps at ``dec_data[120]``
     - +80.1 ps at ``ring_in_data[5]``
   * - ``func``
     - typical
     - +144.8 ps at ``dec_data[120]``
     - +50.3 ps at ``ring_in_data[5]``
   * - ``func``
     - fast
     - +203.4 ps at ``dec_data[64]``
     - +32.6 ps at ``ring_in_data[5]``
   * - ``shift``
     - slow
     - +3877.8 ps at ``scan_out[4]``
     - +80.1 ps at ``ring_in_data[5]``
   * - ``shift``
     - typical
     - +4232.7 ps at ``scan_out[4]``
     - +50.3 ps at ``ring_in_data[5]``
   * - ``shift``
     - fast
     - +4426.8 ps at ``scan_out[4]``
     - +32.6 ps at ``ring_in_data[5]``

The decisions are the tight interface. The trial's load buffer and its
40 um of wire take about 45 ps of the 320 ps output delay, so the layout
times ``dec_data`` and ``dec_valid`` with 50 ps more than the block's
constraints give, and the block leaves that room at the slow corner. The
chip should still register ``dec_data`` and ``dec_valid`` close to the north
edge. The trial places the chip's pins straight out from the block's, on the
same layer.

Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner. The table
is *generated* from the hand-off LEF.

.. include:: integration_pins.rst

Each lane's samples, clock and reset arrive under that lane's partition, so
the chip's lane receiver must sit south of it. The chip must route to every pin
on its own layer, from outside the outline.

Supply
------

``VDD`` and ``VSS`` are pins on the top's M7 straps, which run north to south
over the whole die, 0.544 um wide, one of each rail every 10.8 um (see the
supply rows of the pin table). The block uses nothing above M7. Its abstract
closes M1 to M7 over the outline around the pins, and M8 and the layers above
it are left to the chip.

The chip must cross the M7 straps with its own M8 straps and connect to them
with vias at the crossings. The block's static IR figures assume M8 straps of
each rail every 10.8 um, running east to west, VSS from y = 2.7 um and VDD
5.4 um above, with each rail fed only at the crossings of those straps with
its own M7 pins. A sparser M8 pitch raises the drop inside the block (with one
strap of each rail every 21.6 um an early estimate reached 2.0% on VDD), and
the chip's own drop down to the M8 straps adds to it. With that feed the static drop of this build is 1.78% at the top
and 0.85% inside a partition (runs T13 and L13).

Clocks
------

Each clock is defined on its port with no source latency and no transition
of its own in the SDC. The block was built with a ``BUFx4_ASAP7_75t_R`` driving
every input, so the transition it expects at a clock port is the one that
driver gives into the pin's capacitance and the block's 10 fF port load, which
the clock report lists. A clock that arrives with a slower edge lengthens the
insertion.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - what the chip must provide
   * - ``cclk``
     - chip PLL
     - one pin at the centre of the north edge, balanced against the block's
       insertion below. Inside the block ``cclk`` clocks the top and all four
       partitions and is shared with no other clock
   * - ``rclk0`` to ``rclk3``
     - lane N's timing-recovery loop
     - the lane's recovered clock at the south pin under the lane, running
       while ``rrstN_n`` is low
   * - ``rgclk``
     - the chip's ring clock
     - one pin on the east edge
   * - every clock in ``shift``
     - the chip's test clocks
     - 100 MHz with ``scan_en`` and ``test_mode`` high

The insertion below runs from each clock port to every register and SRAM clock
pin of the flat block, the partitions included, with the block's 5% derates.
The earliest leaf takes the early arrival and the latest leaf the late one. The
chip balances its own registers that talk to the block against this insertion.
The model's clock-tree path at the port transition is shorter than the flat
latest leaf at every corner (for ``cclk`` at the slow corner 377.2 against
432.6 ps), so the chip should balance against the flat figures. This table
is *generated*.

.. include:: integration_clocks.rst

The recovered clocks must share the far-end transmitter's long-term rate. The
block tolerates an offset from ``cclk`` of up to 200 ppm and wander between
lanes, but not a lasting rate difference between lanes (*Plan of
muharraq-rxeq*, section Merge FIFO depth).

The block's constraints bound each crossing between its clocks by a maximum
delay and declare no clock groups. The chip's constraints must keep the
block's clocks out of asynchronous clock groups, because such a group would
drop those bounds, the partition's 450 ps bound on the elastic buffers' Gray
pointers among them. The hand-off SDC carries the partition's own crossing
bounds (the Gray pointers, the buffer's flags and entries, and the status and
control handshake) for every instance, each with its reason. They are applied
from the partition's constraints under each instance, with its ``rclk`` as
``rclk0`` to ``rclk3``, and written with the flat netlist's full pin names
(``u_lane3/u_eb.u_wptr_sync.stage[0]$_DFF_P_/D``).

Resets
------

``crst_n``, ``rrst0_n`` to ``rrst3_n`` and ``rgrst_n`` are active low and
asynchronous. The block synchronizes each one itself, in the top and in each
partition. They may be asserted in any order and each may be asserted alone, at
any time. Each clock must run while its reset is low, and each reset must stay
low for the minimum length given in *Interface of muharraq-rxeq*, section
Clocks and resets, which also gives what each reset alone does. In ``shift``
the synchronizers pass their ports straight through and the tester controls
every reset.

The SDC bounds each reset from its port by one period of its clock, and the
chip must deliver each reset's release to the port with that much margin.
Synchronizers of one domain may still leave reset a cycle apart, as the plan
allows between the top and a partition (*Plan of muharraq-rxeq*, section Reset
domains). After ``crst_n`` the block needs no register write to run, and
``dec_valid`` stays low until the lanes are aligned.

Lane samples and decisions at the ports
---------------------------------------

The block expects each lane's samples no later than 600 ps after ``rclkN``
reaches its input registers and holds them until at least that edge, and it
gives the decisions so that the chip has 320 ps before the next ``cclk`` edge at
the block's output registers. The ring's bytes have 2.5 ns on each side of the
block. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each
output to drive 10 fF. The table gives the same budgets as the SDC writes them,
counted from the clock's edge at its port, at each corner. It is *generated*.

.. include:: integration_budgets.rst

The scan ports have half the period of their chain's clock on each side of the
port in ``shift`` and are not timed in ``func``. Resets, ``scan_en`` and
``test_mode`` carry no port budget.

Scan
----

The block has nine chains. Each starts at ``scan_in[N]``, runs through the
top's own flops of its clock and then through the matching chain of each
partition, ``u_lane0`` first, and ends at ``scan_out[N]``. Chains 4 to 7 hold
only the chain of one partition. ``scan_en`` selects shift in every scan flop,
and ``test_mode`` opens every clock gate and passes every reset synchronizer's
port straight through. Both must be low in ``func``. In ``shift`` both are high
and every clock runs at 100 MHz. ASAP7's scan flop has only an inverted output,
so a chain inverts its data at some flops, and the chain record in the build
(``6_place.chains.tsv`` of each level) gives the inversion of each. The table
is *generated*.

.. include:: integration_chains.rst

Register ring
-------------

The block is one segment of the chip's register ring. It answers packets for
its own nodes and passes every other packet on unchanged. A packet leaves
``ring_out`` six ``rgclk`` cycles after it entered ``ring_in``, one at each of
the block's five nodes and one in its output register. The packet format, the
node numbers that the block uses and its registers are given in *Interface of
muharraq-rxeq*, section Register ring. The chip's other ring nodes need numbers
that the block does not use.

Estimates
---------

The SRAMs have a typical view only, and the block's constraints take their
own delays with a 10% derate at every corner. The run that writes the SDC
lists the SRAMs on the worst path of every port, and in run H2 no such path
passed one, in either mode at any corner. The port budgets, the model's port
arcs and the trial's boundary figures therefore do not rest on that view. The block's internal slack, the
model's ``minimum_period`` of ``cclk`` and the SRAMs' share of the static IR
figure do, and they are estimates until the SRAMs have views at each corner.

What is frozen
--------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - port names, widths, directions and edges
     - frozen
   * - clocks, resets, modes and reset minimum lengths
     - frozen
   * - register map and packet format
     - frozen
   * - port budgets from the mean clock arrival
     - frozen
   * - die outline, pin coordinates and straps
     - 374.976 x 249.480 um (1.50:1); a 1.7:1 outline did not route
       (*Plan of muharraq-rxeq*, section Outline and utilization)
   * - timing model, insertion and the budgets as numbers
     - from run T13; open until the top signs off as a whole

Derivative at 1.7:1
-------------------

``make DERIVATIVE=1 handoff`` writes the same views for the derivative's top
into ``build/derivative/handoff``. Its ports, registers, clocks, modes and
budgets are those above, and the partitions are the release's. The figures
in this section come from our run of ``make DERIVATIVE=1 handoff
check-model check-model-planted trial-instance`` (run H7) on the routed build
of run O9d, and ``make DERIVATIVE=1 integration-doc`` copies its tables into
``integration_derivative_pins.rst``, ``integration_derivative_clocks.rst``,
``integration_derivative_chains.rst`` and ``integration_derivative_budgets.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - derivative (run O9d)
   * - die
     - 395.28 x 238.95 um, 1.654:1, 94,452 um2
   * - partitions
     - in one row along the south edge as in the release, and a strip of
       25.488 um east of ``u_lane3``
   * - pins
     - on the same edges and layers as the release's, the ring and scan
       ports at the east edge beside the strip
   * - supply
     - ``VDD`` and ``VSS`` on M7 straps, fed where the chip's M8 straps cross
       them, as in the release
   * - ``cclk`` insertion, slow corner
     - 404.0 to 523.8 ps over 49,504 leaves

.. include:: integration_derivative_pins.rst

Its clock insertion and the budgets as numbers, which count from the
derivative's own mean clock arrival, are these:

.. include:: integration_derivative_clocks.rst

.. include:: integration_derivative_budgets.rst

The timing model matched the flat block at every port in both modes at the
three corners, within 2.3 ps (largest at ``dec_data[109]`` in ``func`` and at
``scan_out[1]`` in ``shift``, both at the slow corner), and the planted model
missed at ``lane0_data[0]`` by 49.8 ps, as it must. The trial instance met
every boundary path:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +18.4 ps at ``dec_data[26]``
     - +80.1 ps at ``ring_in_data[0]``
   * - ``func``
     - typical
     - +120.6 ps at ``dec_data[130]``
     - +47.2 ps at ``ring_in_data[0]``
   * - ``func``
     - fast
     - +174.5 ps at ``dec_data[130]``
     - +28.5 ps at ``ring_in_data[0]``
   * - ``shift``
     - slow
     - +3489.6 ps at ``scan_out[5]``
     - +80.1 ps at ``ring_in_data[0]``
   * - ``shift``
     - typical
     - +3968.1 ps at ``scan_out[5]``
     - +47.2 ps at ``ring_in_data[0]``
   * - ``shift``
     - fast
     - +4239.3 ps at ``scan_out[5]``
     - +28.5 ps at ``ring_in_data[0]``
