Runs r55 to r59: release 1.8, held cycles of the tick, laid out again
=====================================================================

Release 1.8 changes dispatch so that the tick stands still in every cycle
in which a completion or configuration record waits in the FIFO and none is
taken or discarded, whatever empty or reserved records dispatch drops. The
change touches ``mtx_dispatch``, ``mtx_obs_fifo`` and the top level, so the
block is laid out again from synthesis in release 1.2's frame, with release
1.7's flow apart from the SRAM clock step, and signed off at both grades.

The failing case
----------------

Release 1.7's dispatch reported a held cycle as
``head_valid & ~(load & |slot_consumed)``. A cycle that dropped only empty
or reserved records counted as progress, and records behind the two oldest
beats did not hold it. Behind 40 STATUS reads, one to a beat, the tick ran
two cycles for each read instead of one, and a load that raced a retag was
logged as a missed fault at an age of 11 against a window of 10.

The testbench's new held-dispatch case at the end of ``races`` (Hondara-MTX
verification, Held dispatch) fails on release 1.7's RTL in each of its
parts and passes on release 1.8's::

    held dispatch: sample 7d955cd8 judged in cycle 23857 carries tick 54, expected 49 (...68 cycles counted since)
    held dispatch: 16 of the 16 samples after the sequence carry another tick
    held dispatch: COUNT of agent 7 class 2 went from 1787 to 1787 for 4 races
    log beat 78300654532c3604 matches no record that may mismatch

With every part the old block gives tick 64 where 57 is due; the empty
beats alone give 47 for 46. On release 1.8 the tick goes from 45 to 59 over
130 counted cycles and the four loads are judged races at an age of 5.

The change and its cost
-----------------------

``held`` now needs a completion or configuration record in the two oldest
beats, or the FIFO's new ``later_waiting`` flag for a beat behind them, and
is cleared only by a record taken into the lanes or discarded. The flag
reads the kind fields of the stored words that the synchronized write
pointer covers, inside the existing one-period bound on paths out of the
FIFO words. Synthesis grew from 33,835 to 34,094 cells. The twelve bench
runs passed on the change at once; their digests moved, since stamps and
the scrub's urgent visits follow the tick.

Layout and the SRAM clock step
------------------------------

Run r55 laid the block out with release 1.7's flow (about five minutes on
8 threads from synthesis to the final views) and signed off both grades:
SIGNOFF PASS with 30 checks each, setup +308.3 and +58.3 ps at SS, hold
+3.7 ps at FF. The own clock-tree check failed::

    clock_tree FAIL over the limit: clk_core slow skew; ... clk_core skew 92/132 ps (limit 125)

The registers' clocks spread over 215 to 240 ps at SS. ``g_bank[0]`` and
``g_bank[7]`` had stepped to the root net and were clocked at 129.0 ps, and
the log SRAMs at 252.6 and 253.3 ps. The check counts SRAM clock pins with
the registers, so the step that gives an SRAM its lead broke the 10% skew
limit (100 ps at 1 GHz).

Run r56 tried three forms of the step on r55's placement, each routed:

.. list-table::
   :header-rows: 1

   * - run
     - step
     - skew at SS (limit 100 at 1 GHz)
     - hold buffers (limit 350), on SRAM inputs
     - flow setup at SS, 1 GHz
   * - r55
     - release 1.7's
     - 132 ps
     - 332, 111
     - +48.1 ps
   * - r56a
     - taken back beyond 60 ps ahead of the latest register at SS
     - 89 ps
     - 407, 195
     - +40.9 ps
   * - r56b
     - as r56a, the best of the three places kept (15 or 25 ps target, the
       same result)
     - 88 ps
     - 393, 160
     - +43.8 ps
   * - r56c
     - as r56b, the buffer sized from BUFx4 to BUFx12f, 25 ps target
     - 81 ps
     - 317, 96
     - +55.9 ps

In r56b ``g_bank[6]`` and ``g_bank[7]`` stopped at 14.7 and 17.0 ps of lead,
since a whole level above them is 50 to 60 ps at SS, and took 48 and 37
hold-buffer strings. Sizing gives part of a level: in r56c every bank leads
by 25.7 to 36.3 ps. Form r56c was worked out by the design review's reader
(Hondara-MTX design review, rows 80 to 84), and is the released flow
(commit 79109ac).

Run r57, ``make signoff`` on a clean checkout of commit 96e53b0 (form r56b),
gave SIGNOFF PASS with 30 checks at both grades and was stopped during its
own checks when form r56c replaced it; its layout would have failed the
hold-buffer check (393), as the trial did.

Testbench runs at other seeds
-----------------------------

With the tick's cycles moved, ``races`` failed at seeds 10 and 12 (not the
sign-off's seed)::

    BENCH FAIL at 6436.875 ns: mismatch 79086e04 on log_data 0.375 ns after its deadline

Every bank's scrub made its urgent visit after a tick in the cycle in which
the probe's group wanted its banks, which the interface allows (Latency) and
the probe's deadline did not. The deadlines now allow one such visit on a
bank whose scrub may run (commit 96e53b0), and all twelve runs pass at seeds
1 to 16 at 1.25 ns and 1 to 4 at 1.0 ns, except ``pause`` at seed 11. That
run fails two COUNT reads by one record whose grant the bench's estimate
places 8 cycles early, behind urgent visits that it does not model; it
passed on release 1.7's block. The verification document lists it (Not
covered).

The released layout
-------------------

Run r58, ``make signoff`` on a clean checkout of commit 79109ac with empty
build and home folders, rebuilt every stage and ended with exit 0 in 85 min
48 s; the record runs (r59) shared the machine for most of it. Both grades
gave SIGNOFF PASS with 30 checks::

    SIGNOFF PASS hondara_mtx: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hondara_mtx_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    clock_tree PASS ... clk_core skew 58/81 ps (limit 100), latency 186/254 ps (limit 500); ... grade 1ghz
    hold_buffers PASS 317 hold buffers (limit 350): 31 SI (17 between gate subtrees, limit 49), 159 D, 96 SRAM, 31 logic
    idle_power PASS idle 0.454 mW is 3.7% of 12.268 mW under load (grade 1ghz, limit 15%, typical corner, SPEF)
    digests of 12 runs, build/signoff/hondara_mtx/bench/run.test={name}.log against
      build/signoff/hondara_mtx_1ghz/bench/run.test={name}.log: equal

Every own check passed at both grades, both view checks passed, and the
Verilator runs' digests were equal between the grades and to the four-state
runs at each grade. The worst setup path at SS is now the FIFO's
synchronized write pointer into dispatch's discard count (+66.5 ps at
1 GHz), where release 1.7's was the log ring's read address (+56.0 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (r53)
     - r55
     - release 1.8 (r58)
   * - setup at SS, func, 800 MHz and 1 GHz
     - +306.0, +56.0 ps
     - +308.3, +58.3 ps
     - +316.5, +66.5 ps
   * - setup at SS, shift, 800 MHz and 1 GHz
     - +462.1, +212.1 ps
     - +416.2, +166.2 ps
     - +423.1, +173.1 ps
   * - hold at FF and SS
     - +6.5, +24.6 ps
     - +3.7, +22.5 ps
     - +5.0, +24.3 ps
   * - clock skew at SS, own check
     - 91 ps
     - 132 ps (fails)
     - 81 ps
   * - hold buffers, own check
     - 262
     - 332
     - 317
   * - global routing, edges over the adjusted capacity
     - 0
     - 3
     - 2
   * - cells synthesized, placed
     - 33,835, 38,787
     - 34,094, 39,071
     - 34,094, 39,186
   * - standard-cell area
     - 6,223.7 um2
     - 6,241.8 um2
     - 6,252.4 um2
   * - static drop, 800 MHz and 1 GHz
     - 1.90%, 2.37%
     - 1.93%, 2.40%
     - 1.91%, 2.38%
   * - idle power, 800 MHz and 1 GHz
     - 3.7%, 3.6%
     - 3.9%, 3.7%
     - 3.8%, 3.7%
   * - chain 6 head to its pin
     - 198.3 um
     - 227.8 um
     - 227.8 um

Run r59, ``signoff run --record`` on both configurations over r58's build
(commit 76a9805, two clones side by side, 3 jobs each), gave SIGNOFF PASS
with 29 checks each and wrote ``runs/signoff.csv``. Run r60,
``signoff run --release`` on both configurations over the same build
(commit 9c0d681, side by side, 5 jobs each, with CI beside them), gave
SIGNOFF PASS with 30 checks each in 3,157 and 3,130 s.

CI on a clean clone of commit 9c0d681 failed its floorplan check of the
placed layout::

    FAIL  chain 1: scan_in[1] through 527 flip-flops to scan_out[1]
    FAIL  every scan flip-flop is on a chain (548 left out, spares aside)

Placement's repair had put a CKINVDCx16 on the hop out of
``u_dispatch.lane_record[43]``, and the check followed hops only through
BUF, INV and HB cells. The chain is whole: with clock inverters followed as
well (commit 2601548), chain 1 runs through 1,075 flip-flops to
``u_timebase.cycle_count[1]``, as on r58's placement, and the check still
fails its bad layout with 54 findings. The routed chains were never in
doubt (scan shift through all eight passes at both grades). CI on a clean
clone of commit 2601548 then passed 13 of 13 steps in 1,171 s.

Not run or not closed: ``pause`` at seed 11 (above); the bench checks its
window rule against 16 cycles, not the interface's 51; the SRAM clock
step's bound is not the clock-tree check's own measure (design review,
row 80); global routing leaves 2 edges over the adjusted capacity, each
with free tracks, and detailed routing is clean.
