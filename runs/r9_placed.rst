Run r9: the placed layout
=========================

Run r9 is the current layout: the complete RTL at ``LANES`` = 4, synthesized,
floorplanned, scan-swapped, placed with stitched chains, and repaired for
timing at placement (``make ci-flow``). Its floorplan checks and the legality
gate pass, the placed netlist is proved equivalent to the RTL with
``scan_en`` held at 0, and the early sign-off run passes its five checks (lock,
placement, exceptions, constrained, sdc).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 33,533 (33,523 standard cells, 10 SRAMs), 8,657 registers
   * - standard-cell area after synthesis
     - 5,178.9 um2, SLVT 0.0% of the cells
   * - core and die
     - 192.240 x 120.960 um, 196.560 x 125.280 um
   * - cells after placement
     - 36,656 standard cells, 3,288 tap and end cells
   * - standard-cell area after placement
     - 5,980.9 um2, SLVT 0.3% of the cells
   * - utilization, SRAMs and taps included
     - 55.3% at the floorplan, 56.3% after placement
   * - placement overflow
     - 0.0988
   * - global route overflow (outside the flow)
     - 1 track on 1 edge, 351,943 um of wire
   * - drop estimate
     - 2.21% VDD, 2.32% VSS

Timing, placement parasitics, ideal clocks, slow corner for setup:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - TNS
     - hold WNS, slow
     - hold WNS, fast
   * - func
     - +311.9 ps
     - 0
     - +14.7 ps
     - +0.9 ps
   * - shift
     - +387.5 ps
     - 0
     - +23.0 ps
     - +5.1 ps

The target was a placed slack no worse than -62 ps (5% of the core period).
It is met with room in both modes.

In the functional mode the worst core path runs from the configuration
register ``u_config.agent_enable[1]`` through the generator's beat packing
(19 cells, three of them full adders) to ``u_generator.update_tag[1]``, arriving
at 857.5 ps against a required 1169.4 ps. The worst trace path is the input
``obs_valid`` through four gates to the ``obs_ready`` register (584.8 ps to
spare). The crossing bounds leave 387.5 ps on the FIFO words read into
``u_dispatch.discarded_count[2]``. In the shift mode the crossing bounds set
the worst slack, and the shift paths themselves, from ``scan_en`` to the
clock gates' test enables, have 7.1 ns to spare.

Hold at the fast corner is thin before the tree. A trial of clock tree
synthesis on this placement, outside ``make place``, showed that the constraints are
read again with the tree in place, and that setup then kept 109.6 ps, but
hold repair needed 5,231 buffers (3.1% of the area), most on the scan paths
between neighbouring flip-flops::

    [INFO RSZ-0046] Found 4119 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5231 hold buffers.

Not run: detailed routing, the sign-off timing, drop and power checks, and
any check of the chains by simulation.

Pictures (``flow/scripts/save_image.tcl`` from the floorplan and placed DEFs):
``r9_floorplan.png`` shows the SRAMs and the grid, and ``r9_placement.png``
the placement density, SRAMs in red.
