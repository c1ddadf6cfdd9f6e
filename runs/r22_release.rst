Run r22: release 1.1
====================

Release 1.1 is commit 5d99460. The release sign-off,
``signoff run signoff/hondara_mtx.toml --release``, ran on the clean
checkout of run r21 after it was brought to that commit, which changes only
documents, records and ``runs/signoff.csv`` after the commit that r21 built.
Every stage was up to date. With nothing open, it passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hondara_mtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of runs r20 and r21. ``signoff/pending`` was empty,
and the own checks and view checks of run r21 stand for the same build, the
hold-buffer count (575, limit 2,000) among them.

``bash .ci/run`` passed its seven steps in a fresh clone of commit 1bb8971
(the flow of release 1.1 before its records) with an empty home folder, in
13 minutes with four threads beside the record run.

Release 1.0 (commit f7ef1df) is not changed by this release and is still
built from its own commit.
