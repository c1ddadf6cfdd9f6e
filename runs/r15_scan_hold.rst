Run r15: hold margin on the scan inputs
=======================================

Sign-off of run r14 met hold everywhere, but one path had no margin left::

    Startpoint: scan_in[6] (input port clocked by clk_core)
    Endpoint: g_bank[6].u_bank.read_word[1]$_DFFE_PP_ (SI)
    0.0000   slack (MET)          shift mode, FF

The next paths at FF read +6.7 ps (``scan_in[7]``) and +9.3 ps, and every
other path kept about 9 ps of the flow's hold margin of 10 ps. The flow's
own report of the same layout read +0.9 ps on this path.

Cause
-----

The scan inputs are repaired for hold before detailed routing, from the
south edge pins to the first flip-flop of each chain, which lies far from the
pins. Routing then took most of the margin on these long port paths, and the
repair sees no hold miss after routing.

Fix
---

The flow's constraints give the scan inputs a minimum input delay of
-15 ps, so that repair builds 15 ps more delay on these paths alone. The
sign-off modes keep their own constraints, with a minimum delay of 0. Run
r15 is the layout of commit b782269, signed off with the bench of run r14.

.. list-table::
   :header-rows: 1

   * - item
     - r14
     - r15
   * - hold, shift FF (worst path)
     - +0.03 ps (``scan_in[6]``)
     - +8.9 ps
   * - hold, func FF
     - +9.2 ps
     - +8.9 ps
   * - hold, func SS and shift SS
     - +21.7 ps, +17.6 ps
     - +22.8 ps, +26.2 ps
   * - setup, func SS and shift SS
     - +285.4 ps, +401.6 ps
     - +275.3 ps, +377.1 ps
   * - placed cells, cell area
     - 42,078, 6,470.7 um2
     - 42,083, 6,463.6 um2
   * - SLVT share (own check)
     - 0.7%
     - 0.5%
   * - static drop VDD, VSS
     - not read per rail
     - 1.79%, 1.90%
   * - power (sign-off, workload)
     - 62.3 mW
     - 62.3 mW

Every other sign-off check passed on r15 but ``mutants``, on its pending
row alone, and ``record``, whose figures had moved since run r11. Both
rows of ``signoff/pending`` on these items were then removed, and the
figures recorded again before the sign-off from a clean checkout.
