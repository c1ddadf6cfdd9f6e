Runs r13 and r14: the decoder's clock gate and the scan chain tails
===================================================================

Run r12 left three items open: ``mutants`` (24 of 30 caught over all
modules), the own check ``idle_power`` and the own check ``reset_xprop``::

    idle_power FAIL idle 2.747 mW is 27.1% of 10.128 mW under load (limit 15%, typical corner, SPEF)
    netlist: scan_out[4] known from core edge -1, 874 unknown samples

Causes
------

Idle power had two causes. The configuration decoder's counters and delay
lines, 832 flip-flops without a gate of their own, ran on the free core
clock in every cycle. The idle window of the check also began at the pause,
so it took in the drain: the check-path clock ran for about 27% of it while
the last windows closed and the scrub finished its passes.

Five scan outputs were unknown in functional mode because the stitch ended
chains 0, 1 and 4 to 6 on data registers that no reset sets.

Fixes
-----

The decoder now sits below a fifth root gate, ``u_gate_config``, beside the
other core gates. Its enable is high while a configuration record is in the
decoder's three stages, a count or dispatch figure is on its way, a seed
load is pending or an answer waits. The interface document defines the
idle state and bounds the cycles from the pause to it, and the bench's
workload run now keeps 2,000 quiet cycles inside that state after the drain.
The own check reports three windows: load, drain and idle.

The stitch ends core chains 0 to 6 on bits 0 to 6 of the time base's cycle
count and the trace chain on its reset synchronizer's second stage. The
floorplan check holds every chain to these tails; on the r11 layout it
failed chains 0 to 6, as it must.

Run r13 was the layout of the gate and the tails alone (commit 09176f3). It
met timing in the flow (func setup +265.6 ps, hold +9.6 ps at FF; shift
hold +8.0 ps at FF) and was not signed off, because the review of the new
gate (rows 22 to 28 of the review table) found the observation input
register loading on every trace edge while ``obs_ready`` is high, idle or
not. Run r14 is the layout of commit 55748ec, in which that register loads
only on an accepted beat, signed off with the bench of that time.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - r12
     - r14
   * - idle standard-cell power against load (own check, SPEF)
     - 27.1% (2.747 of 10.128 mW)
     - 4.0% (0.400 of 10.097 mW)
   * - drain, pause to idle state
     - not measured
     - 2.495 mW (24.7%), 1,220 cycles
   * - scan outputs unknown after reset (own check)
     - five
     - none
   * - mutants over all modules, control logic
     - 24 of 30, 14 of 20
     - 28 of 30, 16 of 20
   * - setup, func SS
     - +223.6 ps
     - +285.4 ps
   * - hold, FF (func, shift)
     - +9.1 ps, +9.1 ps
     - +9.2 ps, +0.03 ps
   * - placed cells, cell area
     - 41,689, 6,425.5 um2
     - 42,078, 6,470.7 um2
   * - power (sign-off, workload)
     - 64.7 mW
     - 62.3 mW
   * - static drop
     - 1.96%
     - 1.90%

The idle window is 12,592 to 15,091 ns (1,999 core cycles), the drain 11,067
to 12,592 ns and the load 487 to 11,067 ns (8,464 cycles), all in the
workload run. In the idle window the sequential power is 0.167 mW and the
clock tree's 0.169 mW.

Sign-off of r14 failed ``mutants`` only on its pending row, which no longer
had a failure under it, and ``record``, whose figures the changes moved. The
shift mode's hold at FF was +0.03 ps on ``scan_in[6]`` to the first
flip-flop of chain 6, while every other path kept about 9 ps of the flow's
10 ps margin. Run r15 answers that.
