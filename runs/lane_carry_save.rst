Partition carry-save layers
===========================

The layers were rewritten around radix-4 Booth digits of the weights, worked
out at commit and held in the replicas, and carry-save adder trees
(``rxeq_csa``). An intermediate version placed at -126 ps:

.. code-block:: text

   worst slack max -126.25
   tns max -40236.00

The paths ran from the layer-1 activation registers into the layer-2
carry-save registers: about nine full-adder levels in one cycle behind an
activation net of nine loads, one register 81 um from its driver, and one
net driving 391 register inputs. Synthesis effort, separate layer modules
and a larger SLVT share moved it by at most 40 ps, so the cause was in the
RTL. The final partition RTL splits that stage and copies the window once
per hidden channel and the activations once per layer-2 tap.

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - L2, intermediate
     - 61,125
     - -126.3
     - -40,236
     - 73.2%
   * - L3, final RTL
     - 56,255
     - -32.2
     - -616
     - 72.1%

L3 is within the goal of about -36 ps. Its worst paths are layer-2 and
layer-1 carry-save sums (``u_l2.g_group[3].g_output[1].g_used.g_channel[1].u_csa.sum[5]``
at -32.2 ps). The Gray pointers reach their first synchronizer stage in 105
to 107 ps against the 450 ps bound. Not yet run: clock tree, hold, fast
corner, routing.
