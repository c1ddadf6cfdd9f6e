Run r17: release 1.0
====================

Release 1.0 is commit f7ef1df. The release sign-off,
``signoff run signoff/hondara_mtx.toml --release``, ran on the clean
checkout of run r16 after it was brought to that commit, which changes only
documents and records after the commit that r16 built. With nothing open, it
passed::

    PASS  mutants      2 of 2 items passed, 818 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hondara_mtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run r16. ``signoff/pending`` was empty, and the
own checks and view checks of run r16 stand for the same build.

Following the README as a new user would, in clean clones with empty build
and home folders, ``bash .ci/run`` passed its seven steps and ``make
signoff`` gave the README's table exactly. ``make picture-plan`` gave a
picture identical to ``runs/r15_layout.png``, but in ``build/flow/final``,
where the README had said ``runs/``; the README now names both places.
