Runs r27 and r28: release 1.2 from a clean checkout, and its release runs
=========================================================================

Run r27 is ``make signoff`` on a clean clone of commit bd292db, with an
empty build folder and an empty home folder. It rebuilt release 1.1 from the
frozen sources, ran its sign-off, own checks and view checks, then built the
patched sources, their synthesis and the ECO on the rebuilt routed database,
and ran release 1.2's sign-off, the equivalence check of its netlist and its
own and view checks::

    SIGNOFF PASS hondara_mtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hondara_mtx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eqcheck: Verdict: EQUIVALENT (exit 0)
    idle_power FAIL verilator timed out after 1500 s (see build/eco/checks/idle_power/build.log)

Every figure equals run r26's, the ``record`` check passed on both, and the
ECO again added 257 cells and moved none. Every own check and view check of
both layouts passed except the idle-power check of release 1.2, whose
simulator build ran past its 1,500 s limit: the two release runs of r28 ran
beside it on the same machine, as they had beside run r26's first attempt.
``make signoff`` therefore ended with exit 2. The same check, run again
alone on the same clean build, gave::

    idle_power PASS idle 0.390 mW is 4.0% of 9.855 mW under load (limit 15%, typical corner, SPEF)

So the clean run is not a clean pass of ``make signoff`` as one command: one
own check of release 1.2 failed there on a time-out and passed when run
again alone. The time-out is the check's own limit for its build, not a
figure of the design, and it was not raised.

Run r28 is ``signoff run --release`` on both configurations, in the working
tree at commit 6b18014 with the build of run r26, which holds the same
sources and layout as run r27's::

    SIGNOFF PASS hondara_mtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hondara_mtx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` was empty for both. ``bash .ci/run`` passed its ten
steps in a fresh clone of commit bd292db with an empty home folder and four
threads, in 20 minutes 17 seconds beside run r27, just over the 20-minute
aim; the new steps of release 1.2's sources took 6 minutes of that.

Releases 1.0 (commit f7ef1df) and 1.1 (commit 5d99460) are not changed by
release 1.2, and each is still built from its own commit.
