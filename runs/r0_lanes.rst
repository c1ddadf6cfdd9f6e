Sizing of the check lanes
=========================

``LANES`` sets the number of check lanes, planned at 4 and accepted from 2 to
6. The plan estimated about 50,000 cells. Synthesis of the full RTL, with
registers kept and the constraints of the ``func`` mode, gave these counts
(``make synth LANES=N``, standard cells without the ten SRAM macros):

.. list-table::
   :header-rows: 1

   * - LANES
     - standard cells
     - flip-flops
     - cell area (um2)
   * - 4
     - 33,523
     - not recorded
     - 5,178.9
   * - 5
     - 34,620
     - 8,912
     - 5,384.2
   * - 6
     - 37,262
     - 9,167
     - 5,658.8

Each lane adds only its record pipeline, its verdict and a share of the
crossbar's arbitration, about 1,300 to 2,600 cells, because the banks, the
generator and the FIFO, which dominate the count, do not grow with the lanes.
No value reaches 50,000 cells, and 6 comes nearest.

``LANES`` stays at 4. The log port takes one beat a cycle, so the k-th
mismatch of a group reaches ``log_data`` in cycle 6+k (Hondara-MTX interface,
Latency). With 5 or 6 lanes the fifth and sixth mismatch of a group arrive in
cycles 11 and 12, past the 10-cycle bound that the requirements fix for a
record leaving the FIFO. The peak goal of 4,000 checks per 1,000 cycles needs
4 lanes and is met with them. The plan's cell count was an estimate; the
block's size is what the function needs at 4 lanes, and no logic is added to
reach a count.
