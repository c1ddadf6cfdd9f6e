Runs r51 to r54: release 1.7, a cycle-exact testbench and the 1 GHz grade signed off
=====================================================================================

Release 1.7 keeps release 1.6's RTL, constraints, flow and layout (run r47)
and changes the testbench, so that its traffic is the same, cycle for cycle,
at both grades and in both simulators. With that bench the 1 GHz grade is
signed off on the same layout.

The failing case
----------------

In release 1.6 the sign-off's Verilator run of ``workload`` at
``+period_ns=1.0`` measured a longest round trip of 66.5 core cycles, where
its WINDOW 10 and PRESCALE 16 allow 64, and failed (run r48). At 1.25 ns the
same build measured 58.8. The project's four-state simulator measured 49.6 at
1.0 ns and passed, and the sustained figures differed between the simulators
(1,691 and 1,678 at 1.25 ns). The block is synchronous, so each difference
was a fault of the bench.

A DIGEST line was added first (commit eef2221): each run folds every beat
that the bench takes or gives at the stimulus, observation, log and answer
ports, with the cycle of its clock, into a 64-bit hash. On release 1.6's
bench with that line the two grades' digests differed in all twelve runs,
both in the runner's build and in the sign-off's Verilator build, and the
sign-off's Verilator runs differed from the four-state runs in all twelve::

    workload       DIFFER  stim 4046 beats d6747151268dbe00 against 4051 beats 6386fac90986085e, ...
    digests of 12 runs, build/signoff/hondara_mtx/bench/run.test={name}.log against
      build/signoff/hondara_mtx_1ghz/bench/run.test={name}.log: FAIL, not equal
    digests of 12 runs, build/signoff/hondara_mtx/bench/run.test={name}.log against
      build/bench/design_sim/runs: FAIL, not equal

These are the bad inputs on which ``make bench-grades``,
``make bench-grades-verilator`` and ``make bench-simulators`` were seen to
fail.

Causes and fixes
----------------

Each cause was confirmed by putting the old behaviour back into the
corrected bench alone. The verification document (Hondara-MTX verification,
Cycle-exact traffic) gives the table in full.

.. list-table::
   :header-rows: 1

   * - cause
     - effect
     - fix
   * - the trace clock started after a fixed 0.311 ns
     - its phase against the core clock differed between the grades, so
       beats crossed the FIFO in other cycles (all 12 runs differ)
     - a start of 2489 units of a ten-thousandth of the core period
   * - the trace half period at 1.0 ns, 666.4 ps, rounded to 666 ps at 1 ps
       precision
     - the trace clock ran at 1.332 instead of 1.3328 core periods and
       drifted against the core clock
     - 6664 units at 1 fs precision, exact at both grades
   * - power-on after a fixed 1 ns
     - at 1.0 ns the first trace edge came before it, shifting every trace
       cycle count (all 12 runs differ)
     - power-on two units after time zero
   * - fixed-ns margins and quarter periods, real-time comparisons that are
       equalities in exact arithmetic
     - rounding decided them differently at each grade
     - integer units throughout, margins converted at 1.25 ns
   * - test steps acting in the time step of a clock edge (reset pins,
       knobs, the observation queue)
     - each simulator ordered them against the clocked processes in its own
       way (the simulators differ in all 12 runs)
     - every test step acts two units after the edge that it waits for, and
       no wait ends on an edge
   * - the two pulses of ``reset_both`` forked in one time step, the trace
       pulse reading ``core_rst_n``
     - the fork's order decided whether a STATUS read was sent
     - the trace pulse waits for the core reset pin
   * - several random draws in one expression or argument list
     - the simulators evaluate them in different orders (beacon fields)
     - one draw a statement
   * - a conditional operator between two drawing functions
     - Verilator evaluated both arms
     - an ``if`` and ``else``
   * - arrays without initial values
     - none seen, even from a random start
     - every array initialised

The clock-gate and SRAM models were checked and needed no change: the
sign-off's Liberty model of the clock gate gives the same digests, and the
SRAM's unknown read data never reaches a port (seeds 1 and 2 give the same
digests). In runs started from random register values
(``+verilator+rand+reset+2``, as the gate-level runs do) bits 31:16 of a
mismatch beat for a record that needs no bank carry a bank's unreset merge
word, so the log digest then depends on the seed; the bench does not read
that field, and the sign-off's bench runs start from a fixed state.

Diff of the bench
-----------------

.. list-table::
   :header-rows: 1

   * - kind
     - lines changed or removed
     - lines added
   * - clocking (time base, clocks, timescale, edge waits)
     - 6
     - 44
   * - delays (every delay, reset lengths and phases, margins, deadlines)
     - 20
     - 21
   * - sampling (41 edge waits, time stamps as integers, displays)
     - 173
     - 180
   * - initial values
     - 0
     - 65
   * - one random draw a statement, ``if`` for a conditional
     - 29
     - 93

The last row changes 29 lines that are neither clocking, delays nor
sampling; without them the two simulators do not agree. No window, PRESCALE,
rule, bound or check was removed or changed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 bench
     - release 1.7 bench
   * - ``workload`` longest round trip, Verilator, 1.25 / 1.0 ns
     - 58.8 / 66.5 cycles (fails at 1.0 ns)
     - 58.8 / 58.8
   * - ``workload`` longest round trip, four-state, 1.25 / 1.0 ns
     - 49.8 / 49.6
     - 58.8 / 58.8
   * - sustained checks per 1,000 cycles, Verilator / four-state
     - 1,691 and 1,693 / 1,678 and 1,682
     - 1,691 everywhere
   * - runs with equal digests at 1.25 and 1.0 ns (Verilator)
     - 0 of 12
     - 12 of 12
   * - runs with equal digests, Verilator and four-state, both grades
     - 0 of 24
     - 24 of 24

Exact predictions
-----------------

The interface document now states, against port events, the edge at which a
configuration write acts (three edges before its answer's first cycle on
``log_data`` when the answer did not wait) and what follows for each
register, the edge of a stop on a mismatch that went straight, when a beat
with a tag update moves, and the cycles of the initialization sweep. The
bench predicts each of them exactly where the ports fix the cycle (commit
5ac1e78), and each run prints an ``EXACT`` line with the counts it checked,
for example ``EXACT writes=21 stops=0 first_updates=8 sweep_answers=0
counts=25`` in ``races``. The digests did not change.

Each new check was run on a one-cycle fault in a scratch copy of the RTL,
none committed:

.. list-table::
   :header-rows: 1

   * - fault
     - runs failing, new bench
     - first failure
     - release 1.6's bench with the digest
   * - ``run`` registered once more in the generator
     - all 12
     - "stim_data free and no beat came", and "a tag update to bank N, which
       no scrub can take yet, did not move"
     - passes all 12
   * - the mismatch count registered before the stop
     - ``pause``
     - "register 00 answered 0003, expected 0002" (an existing check); with
       the logged stop case alone, "no beat was due" at 12,009 ns
     - fails the same way; the logged case alone fails later, at 12,054 ns
   * - SEED's load one flop later
     - 11 of 12
     - "write of 0000 to register 00 acted at edge 1, its answer places it
       at edge 410"
     - fails in 9 runs
   * - update beats move while ``stim_data`` is full
     - all 12
     - an existing check
     - fails the same way
   * - ``init_done`` registered once more
     - ``config``, ``pause``, ``stall``
     - "first answer after the sweep in cycle 267 after the release edge,
       expected 266"
     - passes all 12
   * - updates ignore the bank's write slot
     - 10
     - "a beat with a tag update moved while bank 7 was taken by the update
       granted in cycle 419"
     - fails later, on a log beat that matches no record

What stays accepted is listed in the verification document (Hondara-MTX
verification, Not covered): a write whose answer waited, a stop by a
mismatch that waited or was dropped, an update beat to a bank whose scrub
may have taken the slot, and the release edge where the observation ready
does not tell the eighth core edge from the ninth.

Review
------

One reader who had no part in the change had the interface's new
statements, the causes and the bench's diff (design review, rows 70 to 73).
The ring-use case (row 71) is not fixed: the exact stop and cycle-count
checks take a mismatch read back from the ring for one that went straight
when a burst follows a quiet stretch, which fails a correct design in a
variant of ``logfull`` built for the review; the twelve runs do not
produce it. The race between the two pulse threads of ``reset_both``
(row 72) and a message (row 73) are fixed in commit 5fc8015, which changes
no digest.

Sign-off
--------

``signoff run --record`` on release 1.6's build with the bench of commit
a2dfc58, both configurations side by side in two clones (run r52):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - bench (workload)
     - coverage, mutants
     - static drop
   * - ``hondara_mtx``
     - SIGNOFF PASS, 29 checks
     - 4,000 peak, 1,691 sustained, 12,511 cycles
     - 100% and 99.7%; 28 of 30 and 19 of 20
     - 1.90% (4 mW a SRAM)
   * - ``hondara_mtx_1ghz``
     - SIGNOFF PASS, 29 checks
     - 4,000 peak, 1,691 sustained, 12,511 cycles
     - 100% and 99.7%; 28 of 30 and 19 of 20
     - 2.37% (5 mW a SRAM)

The survivors are release 1.6's three (Hondara-MTX verification, Mutants).
The own idle-power check at 1 GHz on the same build passed: idle 0.438 mW is
3.6% of 12.297 mW under load.

``make signoff`` on a clean checkout of commit 5ac1e78, with empty build and
home folders and nothing else running (run r53), ended with exit 0 in 66 min
11 s. Its final DEF and netlist are byte-equal to run r47's::

    SIGNOFF PASS hondara_mtx: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hondara_mtx_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    idle_power PASS idle 0.438 mW is 3.6% of 12.297 mW under load (grade 1ghz, limit 15%, ...)
    digests of 12 runs, build/signoff/hondara_mtx/bench/run.test={name}.log against
      build/signoff/hondara_mtx_1ghz/bench/run.test={name}.log: equal
    digests of 12 runs, build/signoff/hondara_mtx/bench/run.test={name}.log against
      build/bench/design_sim/runs: equal
    digests of 12 runs, build/signoff/hondara_mtx_1ghz/bench/run.test={name}.log against
      build/bench/design_1ghz_sim/runs: equal
    make signoff exit 0 in 3971 s

Every own check passed at both grades (scan shift, four-state reset, SLVT
0.6%, idle 3.7% at 800 MHz and 3.6% at 1 GHz, clock tree, grid share
18.8/7.9%, no shape above M7, 262 hold buffers with 36 between gate
subtrees, 480 spares in 32 groups within 19.7 um), and both view checks
passed. Setup at SS is +306.0 and +462.1 ps at 800 MHz and +56.0 and +212.1
ps at 1 GHz (func, shift), hold +6.5 ps at FF and +24.6 ps at SS, as in
release 1.6. The review of rows 70 to 73 had the material while this run
ran; the fixes that followed (commit 5fc8015) touch the bench's checks
only, and the release runs below use them.

The hand-off views written by this run are byte-equal to release 1.6's
(LEF, Liberty and SPEF at every corner, the four SDC files, the set-up
script, netlist and DEF); the GDS differs only in the time stamps of its
library and structure headers (211 records).

Release
-------

``signoff run --release`` on run r53's build with commit dddd619, both
configurations side by side with 5 jobs each (run r54)::

    SIGNOFF PASS hondara_mtx: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hondara_mtx_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

Release 1.6's CI took 1,080 s in a trial on a clean clone of 0aac213, every
step after the other: the source checks 255 s and 142 s, the flow 104 s,
equivalence 29 s and the two early sign-offs 535 s, one after the other, each
of those on a few of the 15 cores (six single-thread timing sessions a
grade, the exceptions audit 135 s in each). The source checks and the layout
steps now run in two lanes side by side, and the two early sign-offs run at
once. A first trial with the source checks on 4 jobs took 821 s, the
mutants being the longest step (644 s); with 6 jobs, on a clean clone of
commit dddd619 with an empty home folder and the two release runs of r54
sharing the machine, CI passed 13 of 13 steps in 758 s::

    === sign-off lock, design, bench, coverage, mutants: pass (580 s)
    === sign-off lock, design, bench at 1 GHz: pass (166 s)
    === digests of the sign-off's runs, both grades: pass (0 s)
    === digests of the testbench runs, both grades: pass (0 s)
    === flow through placement: pass (134 s)
    === early sign-off of the placed layout, both grades: pass (508 s)
    13 passed, 0 failed in 758 s

The default of 8 jobs for the source checks and 4 for each early sign-off
was not timed alone on an idle machine.
