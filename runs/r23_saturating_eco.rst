Runs r23 to r26: release 1.2, saturating counters as an ECO
===========================================================

Release 1.2 changes the decoder's counters from a wrap at 16 bits to a stop
at 0xFFFF with flags (Hondara-MTX interface, Counters). It is made as an ECO
on release 1.1's routed database, which make rebuilds unchanged from the
frozen sources. The RTL, model, bench and design changes are patches in
``eco/``, and ``eco/saturating_counters.tcl`` edits a copy of
``6_final.odb`` (Hondara-MTX floorplan, ECO of release 1.2).

Run r23: trials on a scratch copy
---------------------------------

The script was first run on a scratch copy of the routed database while the
change was under review, with the first revision of the RTL patch, in which
every flagged counter read as 0xFFFF. It added 272 cells. Setup at global
routing fell from +271.7 ps (release 1.1) to +125.3 ps on a clock-gate
enable path::

    u_obs_fifo.core_reset$_DFF_P_/QN   89.0
    _37721_/Y (INVx1_ASAP7_75t_L)     221.5   49 loads, slew 499.7 ps

The script had hung the 45 new write-or-reset terms on the inverter that
already drives the block's reset tree. An inverter of its own (INVx6) gave
+234.9 ps. Merging the flags into the read value with one NAND3 where the
read value comes from an inverter took the count to 253 cells. The
project's equivalence check proved both netlists equal to that revision of
the patched RTL. None of these layouts is kept.

Run r24: the review's fix, as the flow runs it
----------------------------------------------

The review (Hondara-MTX design review, rows 35 to 38) showed that the peak
pair lost its ratio under that RTL, and the patched bench failed 13 checks on
it, for example::

    pair stopped by PEAK_CHECKS: register 0c reads ffff, expected 4000

Each counter of the pair now has a second flag set by its own carry. With
this RTL, ``make eco eco-final`` added 257 cells and routed the touched nets
with no router violation and no antenna fault. A sign-off run of the
frozen, equivalence, slack, clock and goal checks failed ``frozen`` on the
clock tree alone, because the two new flip-flops were not in its exceptions::

    fail clock_tree: 2 changes: u_config.peak_checks_carried$_DFF_P_ (added), ...

The exception now names them. The same run passed ``equiv``, ``slack``,
``electrical`` and ``clocks``.

Run r25: the patched sources
----------------------------

The first sign-off of the patched sources failed ``design``, since the
patched bench added a thirteenth run and the sign-off takes twelve::

    fail bench/runs: 13 runs (at most 12)

The counter cases now run at the start of ``stall``. ``--only
lock,design,bench,coverage,mutants`` then passed: 16 of 16 bench items,
lines 100%, branches 99.7%, mutants 28 of 30 and 17 of 20 (release 1.1: 28
of 30 and 16 of 20). Every mutant drawn in ``mtx_config`` was caught; the
five survivors lie in the bank, agent and clock-gate logic, as in release
1.1. The new cases fail on the frozen RTL, stopping after 31 errors::

    BENCH FAIL at 529.375 ns: COUNT at 0xfffd after a step of 3: register 78 reads 0000, expected ffff

Run r26: both configurations signed off
---------------------------------------

In the working tree, with every stage of release 1.1 up to date,
``signoff run --record`` ran on both configurations, followed by the own
checks and view checks of the ECO's layout and the project's equivalence
check of its netlist against the patched RTL::

    SIGNOFF PASS hondara_mtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hondara_mtx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
    equiv registers pass 8706 of 8706 registers' next states proved equal to the synthesised netlist
    goals cells_added_over_budget pass -463 (at most 0)

The idle-power check of the ECO first stopped when its simulator build ran
past 1,500 s beside the two sign-off runs. Run again alone, it passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run r21)
     - release 1.2 (run r26)
   * - setup, SS, func / shift
     - +289.1 / +397.2 ps
     - +245.3 / +397.2 ps
   * - hold, FF / SS, func
     - +5.0 / +11.7 ps
     - +5.3 / +11.7 ps
   * - static drop VDD / VSS
     - 1.79% / 1.90%
     - 1.79% / 1.90%
   * - synthesized cells
     - 33,566
     - 33,926
   * - placed cells, cell area
     - 38,349, 6,148.7 um2
     - 38,606, 6,193.8 um2
   * - cells added, removed, resized, moved
     -
     - 257, 0, 0, 0
   * - nets rerouted
     -
     - 593
   * - hold buffers
     - 575
     - 575
   * - idle against load (own check)
     - 0.390 of 9.792 mW, 4.0%
     - 0.390 of 9.855 mW, 4.0%
   * - clock skew core, typical / slow (own check)
     - 83 / 116 ps
     - 83 / 116 ps
   * - M7 / M6 grid share (own check)
     - 18.8% / 7.9%
     - 18.8% / 7.9%
   * - SLVT share (own check)
     - 0.7%
     - 0.7%
   * - wire length
     - 279,888 um
     - 283,656 um

The ECO's own goal allows twice the cells that synthesis adds for the change:
2 x (33,926 - 33,566) = 720 against 257 added. That difference moved with
each revision of the RTL patch (+214, +108 and +360 cells), and at the second
the first trial's 253 cells would have missed it (review row 36). In the flow's
final report the new worst setup end is a flag,
``u_config.verdict_saturated[15]$_DFF_P_/D`` at +235.8 ps, on the path from
its counter's adder, and sign-off's worst setup slack is 43.8 ps below
release 1.1's. No report called for a timing ECO, and none was made.

The scan-shift check shifts all eight chains with the record that the ECO
writes (1,069, 1,068, 1,085, 1,088, 1,078, 1,068, 1,068 and 1,180 flops). The
four-state reset check finds no control output unknown after reset, in the
netlist and in the patched RTL. The picture ``runs/r26_changed_region.png``
(``make eco-picture``) shows the decoder's region with the new cells in
green, and ``runs/r26_layout.png`` the routed block.
