Runs r5 to r7: the power grid
=============================

Run r5 was the first layout with supply pins only at the ends of the M7
straps. The grid generator had made each strap a pin along its whole length,
which would have fed the grid everywhere, so the pins are now made again, 1 um
long, at the north and south ends. Fed from the edges alone, the grid of r5
(M7 0.544 um every 10.8 um, M5 0.12 um every 5.4 um, doubled over the banks)
dropped far too much. The estimate (``flow/scripts/ir_estimate.tcl``, typical
corner, logic at a toggle rate of 0.1 on the inputs, 4 mW in each SRAM) gave::

    Total power      : 5.63e-02 W
    Worstcase IR drop: 3.56e-02 V
    Percentage drop  : 5.08 %

The drop was nearly even across the middle of the core, 30 to 35 mV in
20 um tiles, as a sheet fed from two opposite edges would show. It therefore
follows the north-south conductance of M7 and M5 together, and the remedy is
wider and denser vertical straps, not more vias or M6. The grid was tried on
the placed layout of r5 with the straps replaced, before the flow was run
again.

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - M5 everywhere
     - M5 added over the SRAMs and band
     - VDD drop
     - VSS drop
   * - 10.8 um
     - 0.12 um
     - 0.12 um from the banks
     - 5.08%
     - 5.03%
   * - 7.56 um
     - 0.12 um
     - 0.12 um from the banks
     - 4.18%
     - 4.19%
   * - 7.56 um
     - 0.12 um
     - 0.504 um from the log SRAMs
     - 3.77%
     - 3.75%
   * - 7.56 um
     - 0.216 um
     - 0.504 um from the log SRAMs
     - 3.20%
     - 3.24%
   * - 7.56 um
     - 0.312 um
     - 0.504 um from the log SRAMs
     - 2.85%
     - 2.95%
   * - 7.56 um
     - 0.408 um
     - 0.504 um from the log SRAMs
     - 2.51%
     - 2.62%

A denser M6 (8.64 um) made the drop slightly worse (4.01% against 3.77%) and
was not kept. M7 at 7.56 um takes 18.8% of its tracks, under the limit of 20%.
Run r6 built the 0.312 um grid (2.80% and 2.86% on its own placement), and run
r7 the 0.408 um grid now in use (2.52% and 2.63%). M5 straps then take 33.1% of
the M5 tracks. A global route of r8, outside the flow, left 3 tracks of
overflow on 3 edges and used 13.3% of the remaining M5 capacity, so the
heavier M5 costs no routability at this size.

The estimate depends on the assumed activity. The sign-off drop check runs
the testbench's workload on the routed layout, which has not been done yet.
The worst point of the estimate is the storage clock gate, which carries the
switching of its unbuilt tree, so the figure after clock tree synthesis
should be slightly lower.
