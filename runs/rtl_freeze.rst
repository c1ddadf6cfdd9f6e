RTL freeze
==========

The RTL is frozen at commit 58c0436. Coverage at the freeze, from the
sign-off's coverage check of run r12: 99.6% of lines and 98.8% of branches
over all bench runs. The outline is frozen with it, in ``flow/config.mk``
(``OUTLINE_FROZEN``): core 192.24 x 120.96 um, die 196.56 x 125.28 um,
derived in the specification (Hondara-MTX specification, Outline). Later
RTL changes need a reason from a report, a review or a failing test.
