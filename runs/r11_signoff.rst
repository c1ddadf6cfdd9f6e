Run r11: the routed layout and its sign-off
===========================================

Run r11 is the current layout: the RTL of run r9, placed again with the chains
ordered by clock net, then clock tree, global and detailed routing, filler
cells, extraction and the GDS merge (``make handoff``). The whole sign-off ran
once on it in both modes, at SS, TT and FF. Every check passed but
``mutants``, which fails on the bench before any mutant is planted.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (no filler, decap or tap)
     - 41,689 in 6,425.5 um2
   * - utilization, SRAMs and taps included
     - 58.2%
   * - placement overflow
     - 0.0987
   * - global route overflow
     - none (3 edges over the adjusted capacity, all with free tracks)
   * - wire, vias
     - 271,789 um, 453,120
   * - router violations, sign-off DRC markers
     - 0, 0
   * - power on the workload, typical corner
     - 64.7 mW, of which 56.5 mW in the SRAMs
   * - static drop
     - 1.88% VDD, 1.96% VSS (limit 3%)
   * - clock latency, skew, slew (sign-off)
     - 212.9 ps at ``clk_core``, 38.5 ps, 23.6 ps

Sign-off slack, extracted parasitics, propagated clocks:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +223.6 ps
     - +26.3 ps
   * - func
     - TT
     - +359.6 ps
     - +16.9 ps
   * - func
     - FF
     - +420.0 ps
     - +9.1 ps
   * - shift
     - SS
     - +375.0 ps
     - +26.3 ps
   * - shift
     - TT
     - +631.9 ps
     - +16.5 ps
   * - shift
     - FF
     - +772.7 ps
     - +9.1 ps

The worst setup path runs from ``u_log.ring_read[0]`` into the address of
``u_log.g_ram[1]``. The worst hold is a shift hop at FF, from
``u_config.verdict_counter[100]`` into the SI pin of
``u_config.verdict_counter[28]``. The flow's own extraction read +212.1 ps
setup and +9.2 ps hold at the fast corner in the functional mode.

Hold repair behind the tree
---------------------------

The trial tree of run r9 needed 5,231 hold buffers. Most of the ends it
padded were SE pins, not shift hops. The constraints are read a second time
once the tree exists, and the delays of ``scan_en`` carry ``-add_delay``, so
the delays of the first reading stayed beside the new ones. They launched at
the ideal clock edge into every SE pin and clock gate, which then missed hold
by the tree's latency::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_config.verdict_counter[357]$_DFF_P_
                     64.1   data arrival time
                    155.8   data required time
                    -91.7   slack (VIOLATED)

The port delays of the first reading are now removed before the second. Two
more changes cut the count further. The SRAMs, hung straight on a leaf net
of the register tree, delayed the flip-flops on that net by over 100 ps with
their 25 fF clock pins, so each now has a clock buffer of its own beside
that leaf's buffer. The chains are stitched with the flip-flops of one clock
net after each other, so that a shift hop seldom crosses between gates.

.. list-table::
   :header-rows: 1

   * - tree
     - ends missing hold before repair
     - hold buffers at the tree
   * - trial on r9
     - 4,119
     - 5,231
   * - chains by clock net
     - 9,406
     - 4,727
   * - first reading removed
     - 1,464
     - 4,731
   * - SRAMs on buffers of their own (r10, r11)
     - 1,444
     - 3,116

Repair at global routing added 957 more hold buffers, most of them padding
ends that met hold by less than the 10 ps margin. The routed layout holds
4,180 hold cells. The last cells of their strings feed 694 SI pins, 317 D
pins, 480 SRAM inputs (which need 60 ps of hold) and 640 logic gates.

Clock rule
----------

In run r10 the clock nets above the leaves had double width and spacing on
M5 to M7. The router wrote those wires back at the minimum width and without
the wider spacing, because the width tables of M5 to M7 step from the
minimum straight to 0.12 um. Run r11 doubles the spacing alone, which the
router kept on all but 158 um of tapered wire near pins.

Sign-off
--------

::

    SIGNOFF FAIL hondara_mtx (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``mutants:run``
     - BENCH FAIL at 3345.6 ns, log beat 71000f050000764d matches no record
     - The workload run fails on the RTL as Yosys reads it, with no mutant
       planted, while the bench passes on the RTL, the synthesized netlist
       and the final netlist. It lies in the bench or the RTL, not in the
       layout, and stands in ``signoff/pending``.

The run with ``--record`` wrote the figures into ``runs/signoff.csv``, so the
check ``record`` compared nothing this time. Run r10 had the same verdict,
with ``record`` failing for want of that file. Beside the sign-off,
``make equiv-final`` proved the final netlist equal to the RTL with
``scan_en`` held at 0 (``Verdict: EQUIVALENT (exit 0)``).

Not checked
-----------

The DRC deck ran on 52 of the die's 260 windows, and left out 108,690
markers in the 13 rules that stock blocks break too. LVS traced metal and vias
to the cells' pins and extracted no device. The SRAMs are black boxes in both
decks, and their timing is typical only. After the sign-off run the flow was rebuilt from the floorplan on, with
comments changed in its scripts. The DEF came out identical to the byte,
and the GDS was streamed again from it, at the same size but with new dates
in its records, and was not compared further. Of the project's own
checks on the final outputs, ``vt_mix`` passed (0.4% SLVT), and
``grid_share`` passed (M7 18.8%, M6 7.9%) and ``gds_layers`` passed (no shape
above M7). ``scan_shift`` and ``reset_xprop`` stopped before simulating,
because they could not start the simulator, ``clock_tree`` could not start
at all, and ``idle_power`` did not finish building its bench, whose work
folder another run was using at the same time. These four have no result on
this layout.

Picture (``make picture-final``): ``r11_layout.png`` shows the signal and clock
wiring over the SRAMs, with the grid and filler cells hidden.
