Run r16: sign-off from a clean checkout
=======================================

Run r16 is ``make signoff`` on a clean checkout of commit 829b804, with an
empty build folder (a link to an empty cache folder) and an empty home
folder. It rebuilt the platform, synthesis, floorplan, placement, clock tree,
routing, the final outputs and the hand-off views from committed files, ran
the whole sign-off into ``build/signoff/full`` and then the project's own
checks and the checks of the views. It exited with status 0::

    PASS  mutants      2 of 2 items passed, 826 s
    PASS  ir           2 of 2 items passed, 880 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hondara_mtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    idle_power PASS idle 0.398 mW is 3.9% of 10.084 mW under load (limit 15%, typical corner, SPEF); the drain into idle takes 2.492 mW (24.7%)
    clock_tree PASS utilization 58.4% (limit 60.3%); clk_core skew 76/108 ps (limit 125), latency 221/306 ps (limit 625); clk_trace skew 14/19 ps (limit 167), latency 108/147 ps (limit 833); typical/slow, SPEF
    view_lef PASS 196.56 x 125.28 um, 349 pins, 104 supply strap ends, obstructions cover 7 layers; M6 272 of 1958 tracks open (272 free in the layout), M7 1116 of 3071 tracks open (1116 free in the layout)
    view_liberty PASS FF within 0.3 ps, SS within 0.4 ps, TT within 0.3 ps (limit 2 ps; 4 inputs, 5 outputs, 2 clocks)

Every own check passed: scan_shift, reset_xprop, vt_mix, idle_power,
clock_tree, grid_share and gds_layers, and both view checks.
``signoff/pending`` was empty. The five checks marked not applicable have
nothing to judge in this configuration: no frozen database, no antenna rules
in the kit, no committed views to compare with rebuilt ones, no hardened
level below the top, and no planted faults listed.

The rebuilt layout is the layout of run r15: every flow figure and every
sign-off figure came out the same, so the flow repeats exactly at its pinned
thread count and seed.

.. list-table::
   :header-rows: 1

   * - item
     - r12 (start of closure)
     - r16
   * - verdict
     - FAIL (mutants)
     - PASS
   * - mutants, all modules and control logic
     - 24 of 30, 14 of 20
     - 28 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.6%, 98.8%
     - 100%, 99.7%
   * - idle power against load (own check)
     - 27.1%
     - 3.9%
   * - scan outputs unknown after reset (own check)
     - five
     - none
   * - setup, func and shift at SS
     - +223.6 ps, +375.0 ps
     - +275.3 ps, +377.1 ps
   * - hold at FF, func and shift
     - +9.1 ps, +9.1 ps
     - +8.9 ps, +8.9 ps
   * - static drop, worst rail
     - 1.96%
     - 1.90%
   * - placed cells, cell area
     - 41,689, 6,425.5 um2
     - 42,083, 6,463.6 um2
   * - power (sign-off, workload)
     - 64.7 mW
     - 62.3 mW

CI (``bash .ci/run``) ran in another clean clone of the same commit with an
empty home folder and passed its seven steps (7 passed, 0 failed, about 570
s of steps). Later commits change documents and records only.

What the sign-off does not check is stated in its notes: DRC covers a sample
of windows and leaves out the rules that stock blocks break, LVS traces metal
to cell pins without extracting devices, and the SRAM's timing view is typical
only, so paths through the SRAMs and their power are estimates.
