Hondara-MTX integration
=======================

Hondara-MTX is hardened flat as the block ``hondara_mtx`` on the seven-layer
ASAP7 stack (M1 to M7). The test chip places four copies, one beside each
memory-controller quadrant. A copy exchanges the stimulus and observation
streams with its controller along its west edge, drains its log on the north
edge, and takes its core clock, resets and scan ports on the south edge. Its
supplies enter only at the ends of its M7 straps on the north and south
edges. What the ports carry is described in the interface document
(Hondara-MTX interface).

Figures come from run r20, the whole sign-off of its routed layout, and from
the project's own checks and the checks of the views written from that
layout, unless a table names another run. Releases 1.3 to 1.8 change the
figures that their sections below give, and the latest are current.

Release 1.8
-----------

Release 1.8 changes when the tick of the retag window stands still
(Hondara-MTX interface, Shadow and verdict), which moves the verdicts of
loads that race a retag behind runs of configuration records or beats of
empty records. The RTL change is in dispatch, the FIFO and the top level, so
the block is laid out again from synthesis, a full-layer change, and its
views replace release 1.7's. Die, core, signal pins, their order and the
supply pins are release 1.2's, as the sign-off's [frozen] check confirms at
both grades, so the abstract's pins are unchanged. Every other cycle at the
ports is release 1.7's. The interface now states more cases exactly, among
them the release edge after a core reset, the log's capacity with
``log_ready`` low, the answer buffer's depth and the undefined bits of a tag
update's mismatch beat.

Every cell, wire and clock buffer is new. The chains keep their heads and
tails and are stitched again in clock-tree order, so tester patterns must be
generated again from the new netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - clock pin
     - flip-flops
     - first flip-flop
     - last flip-flop
     - ``scan_out`` inverted
   * - 0
     - ``clk_core``
     - 1,087
     - ``u_generator.g_agent[3].u_agent.lfsr[0]``
     - ``u_timebase.cycle_count[0]``
     - yes
   * - 1
     - ``clk_core``
     - 1,104
     - ``g_lane[3].u_verdict.stage3_record[13]``
     - ``u_timebase.cycle_count[1]``
     - no
   * - 2
     - ``clk_core``
     - 1,067
     - ``g_lane[0].u_verdict.return_record[27]``
     - ``u_timebase.cycle_count[2]``
     - yes
   * - 3
     - ``clk_core``
     - 1,075
     - ``g_lane[3].u_verdict.mismatch_data[46]``
     - ``u_timebase.cycle_count[3]``
     - yes
   * - 4
     - ``clk_core``
     - 1,064
     - ``u_config.verdict_counter[212]``
     - ``u_timebase.cycle_count[4]``
     - no
   * - 5
     - ``clk_core``
     - 1,069
     - ``u_log.queue[3][43]``
     - ``u_timebase.cycle_count[5]``
     - yes
   * - 6
     - ``clk_core``
     - 1,059
     - ``g_bank[2].u_bank.post_word[48]``
     - ``u_timebase.cycle_count[6]``
     - yes
   * - 7
     - ``clk_trace``
     - 1,180
     - ``u_obs_fifo.storage[6][97]``
     - ``u_obs_fifo.u_trace_rst_sync.stage2``
     - no

Beyond the pins the chip sees new figures (run r58). The mean register
clock arrival of ``clk_core`` is 218.0 ps at SS, 160.4 ps at TT and 127.9 ps
at FF (222.3 ps at SS in release 1.6), and of ``clk_trace`` 128.3, 93.9 and
74.5 ps, so a top that balances its clocks to the block must take them from
the new timing models, which the view checks find within 0.4 ps of the
layout. The abstract leaves 1,299 of 3,071 M7 tracks and 351 of 1,958 M6
tracks open (1,311 and 325 in release 1.6). Static drop is 1.91% on the
worse rail at 800 MHz and 2.38% at 1 GHz. The spare cells keep their kinds, 480 in 32 groups.

Release 1.7
-----------

Release 1.7 is release 1.6's layout, signed off at both grades. The RTL,
netlist, GDS and routed DEF are unchanged, and so is every cycle at the
ports; the change is in the testbench alone. The hand-off views were
written again by ``make handoff`` in run r53 and compared with release
1.6's: the LEF, the Liberty models and SPEF of every corner, the four SDC files and
the stack set-up script are byte-equal, the netlist and routed DEF are
byte-equal, and the GDS differs only in the time stamps of its library and
structure headers (211 records). For chip integration, the 1 GHz grade is now signed
off, with a static drop of 2.37% on the worse rail at 5 mW a SRAM (1.90%
at 800 MHz with 4 mW), and its figures in Release 1.6 stand.

The interface document now states to the cycle when a configuration write
acts, relative to its answer on ``log_data``, when a stop on a mismatch
acts, how long a beat with a tag update waits, and the cycles of the
initialization sweep after a core reset. It also corrects the text on the latency
of a mismatch: the k-th of a group is first on ``log_data`` in cycle 7+k, as
the RTL has always done, where the earlier text gave 6+k.

Release 1.6
-----------

Release 1.6 is one layout sold in two speed grades, 800 MHz and 1 GHz
(Hondara-MTX specification, Speed grades). It is laid out again from
synthesis at the 1 GHz grade's periods, a full-layer change, and its views
replace release 1.5's. Die, core, signal pins, their order and the supply
pins are release 1.2's, as the sign-off's [frozen] check confirms at both
grades, so the abstract's pins are unchanged. The function and every cycle
at the ports are release 1.5's.

For chip integration the grade changes only clocks and budgets. The top
level drives ``clk_core`` at 1.0 ns and ``clk_trace`` at 1.333 ns for the
1 GHz grade and keeps the outside delays of 560, 830 and 500 ps, which
leaves the block 402 ps to ``stim_*``, 462 ps to ``log_*`` and 453 ps from
``obs_*``. Scan runs at 100 MHz in both grades. The views give one abstract,
one set of timing models and one extraction, and an SDC for each grade and
mode (see Views). For static drop each active SRAM is taken at 5 mW at
1 GHz, against 4 mW at 800 MHz.

Every cell, wire and clock buffer is new. The chains are stitched again in
clock-tree order, so tester patterns must be generated again from the new
netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - clock pin
     - flip-flops
     - first flip-flop
     - last flip-flop
     - ``scan_out`` inverted
   * - 0
     - ``clk_core``
     - 1,071
     - ``u_generator.g_agent[5].u_agent.pool_granule[57]``
     - ``u_timebase.cycle_count[0]``
     - yes
   * - 1
     - ``clk_core``
     - 1,062
     - ``g_bank[6].u_bank.read_word[2]``
     - ``u_timebase.cycle_count[1]``
     - no
   * - 2
     - ``clk_core``
     - 1,062
     - ``g_bank[4].u_bank.read_word[1]``
     - ``u_timebase.cycle_count[2]``
     - no
   * - 3
     - ``clk_core``
     - 1,082
     - ``g_lane[1].u_verdict.return_record[27]``
     - ``u_timebase.cycle_count[3]``
     - no
   * - 4
     - ``clk_core``
     - 1,101
     - ``u_log.queue[6][48]``
     - ``u_timebase.cycle_count[4]``
     - yes
   * - 5
     - ``clk_core``
     - 1,062
     - ``u_config.verdict_counter[266]``
     - ``u_timebase.cycle_count[5]``
     - no
   * - 6
     - ``clk_core``
     - 1,085
     - ``g_bank[2].u_bank.read_index[0]``
     - ``u_timebase.cycle_count[6]``
     - yes
   * - 7
     - ``clk_trace``
     - 1,180
     - ``u_obs_fifo.storage[1][97]``
     - ``u_obs_fifo.u_trace_rst_sync.stage2``
     - no

The spare cells keep release 1.5's kinds and use (see Release 1.5 for the
table of kinds), in 32 groups of 15 spares and 3 tie cells: 480 spares and
96 tie cells, 68.6 um2 (1.10% of the standard-cell area) and 0.73 uW of
leakage at the typical corner (0.05%). The groups are placed to cover every
placed cell, so their number follows the placement; release 1.5 had 31.

Beyond the pins the chip sees new figures (run r48). The mean register
clock arrival of ``clk_core`` is 222.3 ps at SS, 164.0 ps at TT and 130.9 ps
at FF (208.8 ps at SS in release 1.5), and of ``clk_trace`` 127.0, 93.1 and
74.0 ps, so a top that balances its clocks to the block must take them from
the new timing models, which the view checks find within 0.5 ps of the
layout. The abstract leaves 1,311 of 3,071 M7 tracks and 325 of 1,958 M6
tracks open (1,140 and 288 in release 1.5). Static drop is 1.90% on the
worse rail at 800 MHz; release 1.7 measures 2.37% at 1 GHz.

Release 1.5
-----------

Release 1.5 is laid out again from synthesis, a full-layer change, and its
views replace release 1.4's (``make handoff`` writes them under
``build/flow/final/views``). Die, core, signal pins, their order and the
supply pins are release 1.2's, as the sign-off's [frozen] check confirms,
so the abstract's pins are unchanged. The function is release 1.4's: the
RTL is release 1.4's patched sources, with CONTROL bit 1
(``stop_on_mismatch``), and no register changes at the ports.

Every cell, wire and clock buffer is new. The scan chains are stitched
again in clock-tree order, and each now starts at a buffer of its own
(``scan_in_buffer<i>``) beside its ``scan_in`` pin, with no inverter
between the pin and the first flip-flop. Chain lengths, first and last
flip-flops and polarity all differ from release 1.4's, so tester patterns
must be generated again from the new netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - clock pin
     - flip-flops
     - first flip-flop
     - last flip-flop
     - ``scan_out`` inverted
   * - 0
     - ``clk_core``
     - 1,075
     - ``g_lane[2].u_verdict.mismatch_data[24]``
     - ``u_timebase.cycle_count[0]``
     - yes
   * - 1
     - ``clk_core``
     - 1,073
     - ``g_bank[4].u_bank.read_word[62]``
     - ``u_timebase.cycle_count[1]``
     - yes
   * - 2
     - ``clk_core``
     - 1,086
     - ``g_lane[1].u_verdict.mismatch_data[63]``
     - ``u_timebase.cycle_count[2]``
     - no
   * - 3
     - ``clk_core``
     - 1,048
     - ``u_log.queue[12][40]``
     - ``u_timebase.cycle_count[3]``
     - no
   * - 4
     - ``clk_core``
     - 1,092
     - ``u_config.verdict_counter[72]``
     - ``u_timebase.cycle_count[4]``
     - no
   * - 5
     - ``clk_core``
     - 1,073
     - ``u_generator.g_agent[7].u_agent.pool_granule[12]``
     - ``u_timebase.cycle_count[5]``
     - yes
   * - 6
     - ``clk_core``
     - 1,078
     - ``g_bank[3].u_bank.merge_word[23]``
     - ``u_timebase.cycle_count[6]``
     - no
   * - 7
     - ``clk_trace``
     - 1,180
     - ``u_obs_fifo.storage[5][99]``
     - ``u_obs_fifo.u_trace_rst_sync.stage2``
     - no

Each flip-flop inverts, so a chain of odd length inverts from ``scan_in``
to ``scan_out``. The own scan-shift check shifts 64 bits through every
chain with these lengths and inversions (run r41).

The block holds 31 groups of spare cells (Hondara-MTX floorplan, Spare
cells), 15 spares and 3 tie cells in each: 465 spares and 93 tie cells,
66.4 um2, 1.07% of the standard-cell area, and 0.70 uW of leakage at the
typical corner from the cell models (0.05% of the block's). Release 1.4's
kinds are kept, and NAND2, NOR2, XOR2 and AO22 are new. Every spare input
is tied low, every output is open, and the spare gates, buffers and tie
cells are marked do-not-touch. A metal-only ECO uses them as follows:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - to use it
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D onto the new data, CLK off the tie net onto the nearest leaf net of
       its clock domain, SE onto ``scan_en``, and SI and QN into a chain
       between two neighbours (the chain grows by one and changes its
       inversion) or SI left tied, which leaves it out of the chains
   * - AND, OR, AND-OR, OR-AND, AND-OR-invert
     - ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AOI21x1``
     - 1 each
     - each used input off the tie net onto its signal, the output to its
       loads. An unused input must hold the value that passes the others:
       low on an OR input as tied, high on an AND input, which the group's
       inverter gives from the tie net
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - as the AND and OR gates, with the output inverted
   * - exclusive OR
     - ``XOR2x1``
     - 1
     - both inputs onto their signals; with one input left tied low it is a
       buffer
   * - two-input multiplexer
     - ``AO22x1`` and one of the group's inverters
     - 1
     - select onto A1 and, through the inverter, onto B1; the data for
       select high onto A2 and for select low onto B2
   * - inverter, buffer
     - ``INVx2``, ``BUFx4``
     - 2 each
     - input off the tie net onto the signal, output to the loads
   * - tie low
     - ``TIELOx1``
     - 3
     - keeps driving the inputs that remain tied

Cells end in ``_ASAP7_75t_L``. Every new sink on a clock leaf changes that
leaf's skew, so the block is timed again after any ECO.

Beyond the pins the chip sees new figures (run r43, ``make signoff`` on a
clean checkout). The mean register clock arrival of ``clk_core`` is 208.8 ps
at SS, 154.4 ps at TT and 123.8 ps at FF (217.0 ps at SS in release 1.4), and
of ``clk_trace`` 119.7, 88.1 and 70.3 ps, so a top that balances its clocks
to the block must take them from the new timing models. The view checks find
those models within 0.4 ps of the layout. The abstract leaves 1,140 of 3,071
M7 tracks and 288 of 1,958 M6 tracks open (1,086 and 267 in release 1.4), and
routes of the chip over the block must be checked against the new abstract.
Full-load standard-cell power is 9.856 mW and idle 0.376 mW at the typical
corner, and static drop is 1.79% on VDD and 1.90% on VSS.

Release 1.4
-----------

Release 1.4 is a metal-only ECO on release 1.3's routed database, and its
views replace release 1.3's (``make eco-handoff`` on a checkout of f631b85 writes them under
``build/eco/final``). Every cell, fill included, keeps its master and place,
and die, core, pins and pin order are release 1.3's, as the sign-off's
[frozen] check confirms. Only these mask layers differ from release 1.3's
GDS: M1 to M7 and the vias V1 to V6 (``make eco-layers`` on the same checkout). The base layers,
from the wells to V0, are unchanged.

The block's function changes at one register. CONTROL bit 1,
``stop_on_mismatch``, stops the generator at the first mismatch
(Hondara-MTX interface, Stopping on a mismatch). Software that wrote 1 to
CONTROL bit 1 before, where it was ignored, must write 0 there. The bit
resets to 0, so a block that is never told otherwise behaves as release 1.3.

The new register is a spare scan flip-flop of release 1.3, clocked below
the decoder's root gate, and it joins chain 4 between two flip-flops of its
clock leaf. Chain 4 grows by one and no longer inverts. Every other chain,
and every first and last flip-flop, is release 1.3's:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.3
     - release 1.4
     - ``scan_out`` inverted in release 1.4
   * - 0 to 3, 5
     - 1,075
     - 1,075
     - yes
   * - 4
     - 1,075
     - 1,076
     - no
   * - 6
     - 1,074
     - 1,074
     - no
   * - 7
     - 1,180
     - 1,180
     - no

Beyond the pins the chip sees release 1.3's figures within rounding (run
r36): the mean core clock arrival at SS is 217.0 ps, the view checks find
the timing models within 0.5 ps of the layout, the abstract leaves 1,086 of
3,071 M7 tracks and 267 of 1,958 M6 tracks open, full-load standard-cell
power is 10.029 mW and idle 0.375 mW at the typical corner, and static drop
is 1.80% on VDD and 1.90% on VSS.

The ECO used 12 of the 396 spares, in groups 0 and 20 (Hondara-MTX
floorplan, ECO of release 1.4). They are logic now, and 384 spares remain
in 36 groups. Their tie cells still drive the inputs that stay tied.


Release 1.3 is laid out again from synthesis, with release 1.2's saturating
counters in its RTL, and its views replace release 1.2's (``make handoff``
writes them under ``build/flow/final``). Nothing changes at the pins: die,
core, signal pins and their order are release 1.2's, as the sign-off's
[frozen] check of run r29 confirms, and the floorplan check finds every
supply port of release 1.2 in place. The registers and their function are
those of release 1.2.

The scan chains are stitched again after the clock tree, in its order, so
every chain holds other flip-flops in another order than in release 1.2. The
core chains are balanced within one flip-flop:

.. list-table::
   :header-rows: 1

   * - chain
     - clock pin
     - flip-flops
     - first flip-flop
     - last flip-flop
     - ``scan_out`` inverted
   * - 0
     - ``clk_core``
     - 1,075
     - ``g_bank[6].u_bank.read_word[15]``
     - ``u_timebase.cycle_count[0]``
     - yes
   * - 1
     - ``clk_core``
     - 1,075
     - ``g_bank[0].u_bank.post_word[26]``
     - ``u_timebase.cycle_count[1]``
     - yes
   * - 2
     - ``clk_core``
     - 1,075
     - ``g_bank[5].u_bank.merge_word[21]``
     - ``u_timebase.cycle_count[2]``
     - yes
   * - 3
     - ``clk_core``
     - 1,075
     - ``g_lane[2].u_verdict.stage4_record[2]``
     - ``u_timebase.cycle_count[3]``
     - yes
   * - 4
     - ``clk_core``
     - 1,075
     - ``u_log.queue[11][2]``
     - ``u_timebase.cycle_count[4]``
     - yes
   * - 5
     - ``clk_core``
     - 1,075
     - ``u_config.verdict_counter[279]``
     - ``u_timebase.cycle_count[5]``
     - yes
   * - 6
     - ``clk_core``
     - 1,074
     - ``u_generator.g_agent[5].u_agent.proposal_granule[7]``
     - ``u_timebase.cycle_count[6]``
     - no
   * - 7
     - ``clk_trace``
     - 1,180
     - ``u_obs_fifo.storage[7][50]``
     - ``u_obs_fifo.u_trace_rst_sync.stage2``
     - no

Names are those of the final netlist, where synthesis appends the register
kind (for example ``$_DFFE_PP_``). The own scan-shift check of run r31 shifts
64 bits through every chain with these lengths and inversions. A tester
pattern built for release 1.2 fails on every chain, by length on chains 0 to
6 and by polarity on chains 1, 3, 4 and 5.

The new layout changes the figures that the chip sees beyond the pins.
In run r29 the mean core clock arrival at SS is 217.0 ps (216.5 ps in
release 1.2), the trace clock's 130.9 ps, and the view checks of run r31
find the timing models within 0.5 ps of the layout. The abstract leaves
1,086 of 3,071 M7 tracks and 267 of 1,958 M6 tracks open (1,138 and 299 in
release 1.2), so routes of the chip over the block must be checked against
the new abstract. Full-load standard-cell power is 10.028 mW and idle
0.375 mW at the typical corner (run r31), and static drop is 1.80% on VDD
and 1.90% on VSS (run r29).

The block holds 36 groups of spare cells for metal-only fixes (Hondara-MTX
floorplan, Spare cells): 396 spares and 72 tie cells, 58.2 um2, beside
38,200 other standard cells of 6,154.0 um2 (run r29). Every spare input is
tied low through its group's tie cells, every output is open, and the spare
gates, buffers and tie cells are marked do-not-touch in the database. A
metal-only ECO uses them as follows:

.. list-table::
   :header-rows: 1

   * - kind
     - to use it
   * - AND, OR, AO, OA, AOI gate
     - take each used input off the tie net and onto its signal, and join the
       output to its loads. An unused input must hold the value that passes
       the others: low on an OR input as tied, high on an AND input, which
       the group's spare inverter gives from the tie net.
   * - inverter, buffer
     - input off the tie net onto the signal, output to the loads
   * - scan flip-flop
     - D onto the new data, CLK off the tie net onto the nearest leaf net of
       its clock domain, SE onto ``scan_en``, and SI and QN into a chain
       between two neighbours (the chain grows by one and changes its
       inversion) or SI left tied, which leaves the flip-flop out of the
       chains. Every new sink changes its leaf's skew, so the block is timed
       again.
   * - tie cell
     - keeps driving the inputs that remain tied

Release 1.2
-----------

Release 1.2 was an ECO on release 1.1's routed layout, and its views
replaced release 1.1's. Nothing changes at the pins: outline, pin shapes, pin
order, supply straps and every placed cell are those of release 1.1, as the
sign-off's [frozen] check of run r26 confirms. The block's function changes
at its registers only. Counters saturate at 0xFFFF, and the flag registers
SATURATED_0 to SATURATED_2 are new at 0x0d to 0x0f (Hondara-MTX interface,
Registers). Software that read 0x0d to 0x0f expecting 0 must not rely on it.

The ECO adds 257 cells, 47 of them scan flip-flops, to 38,606 placed cells.
Three scan chains grow, and two chains invert, against one in release 1.1:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.1
     - release 1.2
     - ``scan_out`` inverted
   * - 0
     - 1,069
     - 1,069
     - yes
   * - 1, 5, 6
     - 1,068
     - 1,068
     - no
   * - 2
     - 1,068
     - 1,085
     - yes
   * - 3
     - 1,068
     - 1,088
     - no
   * - 4
     - 1,068
     - 1,078
     - no
   * - 7
     - 1,180
     - 1,180
     - no

First and last flip-flops of every chain are unchanged, and the longest
chain is still chain 7. In run r26 the mean core clock arrival at SS is 216.5
ps against release 1.1's 216.4 ps, the view checks find the timing models
within 0.4 ps of the layout, and the abstract leaves 1,138 of 3,071 M7
tracks and 299 of 1,958 M6 tracks open (1,142 and 301 in release 1.1). The
remaining tables of this document give release 1.1's figures, which release
1.2 keeps within those differences.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (LEF ``SIZE``)
     - 196.560 x 125.280 um
   * - origin
     - lower left corner of the die, with ``FOREIGN hondara_mtx 0 0``
   * - core
     - (2.160, 2.160) to (194.400, 123.120) um, 192.240 x 120.960 um
   * - class and symmetry
     - ``BLOCK``, ``SYMMETRY X Y``
   * - metal
     - M1 to M7, nothing above M7 in the GDS

The ten SRAMs lie inside the core, and the 2.16 um margin between core and die
holds no cells.

Pins
----

Signal pins are rectangles at the die edge, 0.084 um deep and 0.024 um wide,
on M4 on the west edge and on M5 on the north and south edges. They sit on
every other track, 0.096 um apart, and each bus runs in order with bit 0 at
its south or west end. The east edge has no pins. Spans are those of the pin
centres (runs r15 and r20, which placed every pin alike).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - count
     - span (um)
   * - west
     - ``stim_data[0]`` to ``[127]``
     - M4
     - 128
     - y 26.124 to 38.316
   * - west
     - ``stim_ready``, ``stim_valid``
     - M4
     - 2
     - y 38.412, 38.508
   * - west
     - ``clk_trace``
     - M4
     - 1
     - y 65.388
   * - west
     - ``obs_data[0]`` to ``[127]``
     - M4
     - 128
     - y 76.428 to 88.620
   * - west
     - ``obs_ready``, ``obs_valid``
     - M4
     - 2
     - y 88.716, 88.812
   * - north
     - ``log_data[0]`` to ``[63]``
     - M5
     - 64
     - x 65.004 to 71.052
   * - north
     - ``log_ready``, ``log_valid``
     - M5
     - 2
     - x 71.148, 71.244
   * - south
     - ``core_rst_n``, ``scan_en``
     - M5
     - 2
     - x 39.372, 39.468
   * - south
     - ``scan_in[0]`` to ``[7]``
     - M5
     - 8
     - x 39.564 to 40.236
   * - south
     - ``scan_out[0]`` to ``[7]``
     - M5
     - 8
     - x 40.332 to 41.004
   * - south
     - ``trace_rst_n``
     - M5
     - 1
     - x 41.100
   * - south
     - ``clk_core``
     - M5
     - 1
     - x 84.588
   * - north and south
     - ``VSS``
     - M7
     - 26 on each edge
     - x 4.160 to 193.160
   * - north and south
     - ``VDD``
     - M7
     - 26 on each edge
     - x 5.248 to 194.248

Orientation
-----------

A copy may be placed in the four orientations that keep its M7 straps
vertical. A turn by 90 degrees is not allowed, since it would lay the M7
straps and the M4 and M5 pins across the preferred directions of their
layers. A copy faces its controller with its west edge, so a controller west
of its copy takes R0 or MX and one east of it takes MY or R180. Within each
pair, the choice decides whether the log pins or the clock, reset and scan
pins face north.

.. list-table::
   :header-rows: 1

   * - orientation (DEF)
     - stream pins and ``clk_trace``
     - log pins
     - ``clk_core``, resets, scan
     - placed point of LEF point (x, y)
   * - R0 (``N``)
     - west
     - north
     - south
     - (X0 + x, Y0 + y)
   * - MX (``FS``)
     - west
     - south
     - north
     - (X0 + x, Y0 + 125.28 - y)
   * - MY (``FN``)
     - east
     - north
     - south
     - (X0 + 196.56 - x, Y0 + y)
   * - R180 (``S``)
     - east
     - south
     - north
     - (X0 + 196.56 - x, Y0 + 125.28 - y)

(X0, Y0) is the lower left corner of the placed copy. The supply pins stay
on the north and south edges in every orientation. A mirror about the x axis
reverses the west-edge buses along the edge and puts the observation bus
below the stimulus bus (``obs_*`` at y 36.468 to 48.852, ``stim_*`` at
y 86.772 to 99.156 from the copy's south edge). A mirror about the y axis
reverses the north and south buses, with ``log_data[0]`` at the east end.

The block's M4 and M5 tracks lie at 0.012 um plus multiples of 0.048 um, as
the kit's track set-up also places them on the chip. The die is a whole
number of these pitches wide and high, so mirroring puts the pins at 0.036 um
plus multiples of 0.048 um from the copy's corner, half a pitch off. The pins
stay on the chip's tracks when the copy's corner is placed as follows
(k whole). OpenROAD's ``place_macro`` also puts a mirrored copy on track.

.. list-table::
   :header-rows: 1

   * - orientation
     - X0 (um)
     - Y0 (um)
   * - R0
     - k x 0.048
     - k x 0.048
   * - MX
     - k x 0.048
     - 0.024 + k x 0.048
   * - MY
     - 0.024 + k x 0.048
     - k x 0.048
   * - R180
     - 0.024 + k x 0.048
     - 0.024 + k x 0.048

Power
-----

Each supply net has 26 straps on M7, 0.544 um wide, which run the full height
of the die. The straps of one net are 7.56 um apart, with the first VSS strap
centred at x 4.160 um and the first VDD strap at x 5.248 um. Each strap ends
in a pin 1 um long on the north edge and another on the south edge, 52 pins a
net, and the block has no other supply pins. The chip connects by running its
own M7 straps of the same width onto these ends from both edges. In a copy
mirrored about the y axis the order within each pair changes, with VDD at
x 2.312 um and VSS at x 3.400 um plus multiples of 7.56 um from the copy's
west edge. The stack has nothing above M7, so the chip's grid meets a copy
only at its north and south edges.

The block's grid takes 18.8% of the M7 tracks and 7.9% of the M6 tracks.
The block's signal and clock nets also use M6 and M7, and no track is
reserved for the chip. In the layout of run r20, 1,142 of the 3,071 M7
tracks and 301 of the 1,958 M6 tracks cross the die with no shape within
spacing. The abstract obstructs M1 to M5 over the whole die, but on M6 and M7
its obstructions are the block's own shapes, so every free track stays open
to the chip's router and chip signals can cross a copy on these two layers.
The free tracks change with every layout, and the chip's routing over a copy
must be checked again against each new abstract.

The static drop of the block and of the chip's grid add up at every cell, and
together they must stay within 3% of the supply. Sign-off solved the block's
drop at 0.7 V with ideal sources at every strap end, with the power of the
workload at the typical corner and 4 mW added to each SRAM (run r20). The
chip's grid may therefore drop at most the share below at the worst strap end
of a copy.

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop
     - share left for the chip's grid
   * - VDD
     - 1.79% (12.5 mV)
     - 1.21% (8.5 mV)
   * - VSS
     - 1.90% (13.3 mV)
     - 1.10% (7.7 mV)

Clocks and port timing
----------------------

The insertion delay of each clock is given below for an ideal rising edge on
the clock pin (run r20). The earliest and latest figures are the timing
models' clock tree paths, without the 5% OCV derates. The mean is that of the
registers' clock pins, taken with the derates as sign-off takes it. The
earliest paths of ``clk_core`` end at the SRAMs' clock pins, which are
clocked ahead of the registers that drive them (Hondara-MTX floorplan, Clock
tree). Sign-off reads a mean of 216.4 ps for ``clk_core`` at SS, because it
drives each clock pin through a ``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean of the registers (ps)
     - latest (ps)
   * - ``clk_core``
     - SS
     - 105.6
     - 199.7
     - 217.3
   * - ``clk_core``
     - TT
     - 83.0
     - 147.7
     - 163.4
   * - ``clk_core``
     - FF
     - 70.7
     - 118.6
     - 133.9
   * - ``clk_trace``
     - SS
     - 115.9
     - 123.9
     - 130.9
   * - ``clk_trace``
     - TT
     - 85.3
     - 91.4
     - 96.9
   * - ``clk_trace``
     - FF
     - 67.0
     - 73.3
     - 78.0

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. ``stim_data``, for example, is valid at most 560 ps
after the core clock edge reaches that mean. The chip's registers that
exchange data with a copy must therefore be clocked at the copy's mean
arrival, so the chip's tree must reach them later than the copy's clock pin
by the mean of the table, at every corner. Any difference is taken from the
budgets below, whose minimum delays are 0. Inside the block, sign-off holds
the registers on port paths within 5% of the period or 30 ps of the mean, and
in functional mode they lie within 12.9 ps of it (run r20).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - largest input or output delay
   * - ``stim_valid``, ``stim_data``, ``stim_ready``
     - ``clk_core``
     - func
     - 560 ps
   * - ``obs_valid``, ``obs_data``, ``obs_ready``
     - ``clk_trace``
     - func
     - 830 ps
   * - ``log_valid``, ``log_data``, ``log_ready``
     - ``clk_core``
     - func
     - 500 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - the chain's clock, both for ``scan_en``
     - shift
     - 2,500 ps

The timing models count their clock-to-output arcs from the clock pin, and
carry the clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of each clock pin. These delay arcs leave out the 5% early and late
derates of the block's constraints, which the chip's timer applies to a copy
as to any cell. The setup and hold arcs of the inputs already contain the
derates and must not be derated again. No arc contains clock uncertainty. With
ideal clocks, OpenSTA takes the clock tree path out of the clock-to-output
arcs, so a copy's outputs appear early by its insertion delay until the
chip's clocks are propagated.

Resets
------

Both reset pins are asynchronous and enter two-flop synchronizers in their
own clock domain. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 16 core cycles and 16 trace cycles
     - every core register to its reset value, every record in the FIFO and
       lanes discarded, shadow cleared, block disarmed
   * - ``trace_rst_n``
     - 16 trace cycles and 16 core cycles
     - the FIFO's trace side alone, with core state, counters and shadow kept
   * - both
     - 16 cycles of each clock
     - as a core reset

``obs_ready`` falls within three trace cycles of either reset pin. After a
core reset, ``stim_valid`` and ``log_valid`` stay low until the shadow has
been cleared, which takes 256 core cycles. The fabric keeps its tags through
a core reset, so the chip must drain the fabric and set all its tags to 0
before it writes ``run``.

A trace reset alone stops writes into the FIFO. The core side reads every beat
already written before it acknowledges, so no accepted beat is lost, and
records in the core domain are checked as usual. ``obs_ready`` rises again
within 8 trace cycles and 8 core cycles of the release of the pin, unless
dispatch is held.

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - clock pin
     - flip-flops
     - last flip-flop
   * - 0
     - ``clk_core``
     - 1,069
     - ``u_timebase.cycle_count[0]``
   * - 1 to 6
     - ``clk_core``
     - 1,068 each
     - ``u_timebase.cycle_count[1]`` to ``[6]``
   * - 7
     - ``clk_trace``
     - 1,180
     - ``u_obs_fifo.u_trace_rst_sync.stage2``

Lengths and last flip-flops are those of the stitch of run r20, for release
1.1; release 1.3's are in its section above. ``scan_en``
at 1 selects the scan input of every flip-flop and opens every clock gate,
and it must be 0 in functional mode. Both clock pins carry the tester's scan
clock, 100 MHz in the shift constraints. The kit's scan flip-flop drives only
its inverted output, so every stage inverts and ``scan_out[i]`` shows the
bits of ``scan_in[i]`` after L edges of a chain of L flip-flops, inverted in
chain 0.

Outside shift, each ``scan_out[i]`` is the inverted output of the last
flip-flop of its chain, and reset sets every one of them. The core reset sets
the time base's cycle count to 0, which then counts every core cycle, so
``scan_out[0]`` to ``[6]`` are 1 when the core reset ends and then toggle,
bit i every 2^i core cycles. ``scan_out[7]`` follows the trace reset pin
through its synchronizer. It is 1 while ``trace_rst_n`` is low and 0 from the
second trace edge after its release. In run r20 the reset check finds no scan
output unknown after reset in functional mode, in the final netlist or in the
RTL.

Idle state and power
--------------------

The chip brings a copy into the idle state of the interface document by
writing 0 to ``run`` in CONTROL with a configuration record on the observation
stream, letting the fabric return the completions still outstanding, and
keeping ``stim_ready`` and ``log_ready`` high. The copy is idle at the latest
of the cycles that the interface document gives (section "Idle state"). The
longest is the scrub's, (W + 1) x PRESCALE + 1,032 core cycles after the last
beat with a tag update leaves on ``stim_data``, which is 1,304 cycles at the
reset values of WINDOW and PRESCALE. In the idle state every root clock gate
is closed, and only the time base, the synchronizers, the FIFO pointers, the
gates themselves and the observation input register's own gates stay
clocked, so both clocks must keep running. STATUS reads 0 in bit 1 (generator
busy) and bit 2 (scrub running) once the generator and the scrub have
stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power on the workload, typical corner
     - 62.1 mW
     - r20
   * - of which in the SRAMs, with 4 mW added to each
     - 55.1 mW
     - r15
   * - standard-cell power under load
     - 9.792 mW, of which 53.4 uW leakage
     - r20
   * - standard-cell power while draining into the idle state
     - 2.447 mW, 25.0% of the load
     - r20
   * - standard-cell power when idle
     - 0.390 mW, 4.0% of the load (limit 15%), of which 61.8 uW leakage
     - r20

The standard-cell figures are those of the project's idle power check, on the
extracted parasitics at the typical corner, over three windows of the
testbench's workload run: the load from 487 to 11,067 ns (8,464 core cycles),
the drain from the pause to the idle state up to 12,592 ns (1,220 core
cycles) and the idle state up to 15,091 ns (1,999 core cycles). When idle, the
flip-flops take 0.167 mW and the clock tree 0.169 mW (run r20).

SRAM estimates
--------------

The SRAMs (``fakeram_256x64``) have one timing and power view, at the typical
corner. Timing at every corner uses that view, with early and late derates of
10% on its delays instead of 5%. For the static drop and the power figures,
sign-off adds 4 mW to what the view gives for each SRAM (about 1.8 mW for a
shadow bank under the workload and 0.3 mW for a log SRAM). The following
figures therefore rest on the typical view and are estimates: the static drop
per rail and the share left for the chip's grid, the workload power and its
SRAM part, and the block's timing at SS and FF on paths into and out of the
SRAMs. The worst setup path at SS (run r20) runs from ``stim_ready`` to a
clock gate's enable at +289.1 ps and meets no SRAM. The worst into an SRAM,
the chip enable of ``u_log.g_ram[1]``, has +331.2 ps, since the SRAMs are
clocked ahead of the registers that drive them (Hondara-MTX floorplan,
Clock tree).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - path
     - make target
   * - GDS
     - ``build/flow/final/hondara_mtx.gds``
     - ``final``
   * - final netlist, without filler and tap cells
     - ``build/flow/final/hondara_mtx.v``
     - ``final``
   * - routed DEF, read by the checks of the views
     - ``build/flow/final/hondara_mtx.def``
     - ``final``
   * - abstract
     - ``build/flow/final/views/hondara_mtx.lef``
     - ``handoff``
   * - timing models at SS, TT and FF
     - ``build/flow/final/views/hondara_mtx_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - ``handoff``
   * - parasitics for each corner
     - ``build/flow/final/views/hondara_mtx_slow.spef``, ``_typical.spef``,
       ``_fast.spef``
     - ``handoff``
   * - constraints of each grade and mode
     - ``build/flow/final/views/hondara_mtx.800mhz.func.sdc``,
       ``.800mhz.shift.sdc``, ``.1ghz.func.sdc``, ``.1ghz.shift.sdc``
     - ``handoff``
   * - stack set-up script
     - ``build/flow/final/views/make_platform.py``
     - ``handoff``

``make handoff`` first runs ``make final`` where its inputs have changed.

.. list-table::
   :header-rows: 1

   * - corner
     - file
     - voltage
     - temperature
   * - SS
     - ``_slow``
     - 0.63 V
     - 100 C
   * - TT
     - ``_typical``
     - 0.70 V
     - 25 C
   * - FF
     - ``_fast``
     - 0.77 V
     - 0 C

Each timing model is written in a session that has loaded its own corner
alone, from the functional constraints without drivers on the inputs
(``constraints/hondara_mtx.views.sdc``) at the 1 GHz grade's periods. The
models' arcs do not depend on the period, so one set serves both grades; the
top level applies the SDC of its grade. The kit's extraction rules hold a
single model, with no resistance or capacitance for other corners, so the
three SPEF files carry one extraction under each corner's name, and the
spread between corners comes from the Liberty views alone. The SDC of each
mode holds the block's constraints as resolved on the layout, reference pins
of the port budgets included, for flat timing of a copy from its netlist and
SPEF.

Stack set-up script
-------------------

``make_platform.py`` derives the seven-layer platform from the kit's
OpenROAD-flow-scripts platform for ASAP7. It removes M8 and M9, the cuts V7,
V8 and V9 and the pad layer, every via and via rule that names them, their
resistance and capacitance in ``setRC.tcl`` and in the extraction rules
(``rcx_patterns.rules``, whose layer count becomes 7), and their routing
tracks. It keeps M1 to M7 and V0 to V6 with all their rules and RC values,
copies the rest of the platform, and links the Liberty and GDS folders of the
kit unchanged. It stops if the result does not have exactly M1 to M7 as
routing layers or still names a removed layer. The chip is built on the same
derived platform, so that its layer names and GDS layers agree with the
block's::

    python3 make_platform.py --kit $FLOW_HOME/platforms/asap7 --out DIR

The block's flow runs it as ``make platform``, with ``DIR`` set to
``build/flow/platform/asap7_m7``.

Checks of the views
-------------------

Two of the project's checks compare the views with the routed layout. Beside
them, ``gds_layers`` fails on any shape above M7 in the GDS. Each writes its
line into ``build/checks/800mhz/results.txt`` as the other checks do, and
``make views-selftest`` runs each on bad inputs of
``tests/cases/checks/views``, where it must fail.

``view_lef`` reads the abstract, the routed DEF and the technology and cell
LEF. It fails unless all of these hold:

- ``SIZE`` equals the die of the DEF, the origin and ``FOREIGN`` are at
  (0, 0), and ``SYMMETRY`` allows X and Y.
- Every pin of the DEF is a pin of the LEF with the same direction, use and
  shapes (layer and box, to the database unit), and the other way round.
- Every end of an M7 supply strap on the north or south edge lies under a pin
  of its net.
- Every shape of the layout (wires, vias, special wiring, and the pins and
  obstructions of the placed cells and SRAMs) lies under an obstruction or a
  pin of its layer, and no layer that the layout leaves empty is obstructed.
- On M6 and M7, the layers over which the chip routes, the LEF closes no track
  that crosses the layout free. A track is free when no shape comes closer to
  a minimum-width wire on it than the layer's spacing for that shape's width.

``view_liberty`` times the routed DEF with the SPEF of each corner in the
layout tool, one corner a session, with the constraints that the models were
written from. Clocks are propagated, clock uncertainty is 0, every input has
an ideal edge and every output a load of 10 fF. For the ports below it
compares the model at the same conditions, with the output load plus the
pin's own capacitance, as a timer counts it. Setup and hold times are held to
the flat timing with the constraints' derates, and clock-to-output and
insertion delays to the flat timing without them, as the models hold them.
The tolerance is 2 ps, under a third of the 7 ps hold margin that timing
repair keeps.

.. list-table::
   :header-rows: 1

   * - ports
     - compared
   * - ``obs_data[0]``, ``obs_valid``, ``stim_ready``, ``log_ready``
     - setup and hold time, rising and falling data
   * - ``stim_data[0]``, ``stim_valid``, ``log_data[0]``, ``log_valid``,
       ``obs_ready``
     - earliest and latest clock-to-output, rising and falling
   * - ``clk_core``, ``clk_trace``
     - earliest and latest insertion delay, rising and falling

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-view-lef``
     - the abstract against the routed DEF
   * - ``make check-view-liberty``
     - the timing models against flat timing at SS, TT and FF
   * - ``make views-checks``
     - both
   * - ``make views-selftest``
     - each check on its bad inputs
   * - ``make check-gds-layers``
     - no shape above M7

The paths default to the outputs of ``make handoff``. ``VIEW_DIR``,
``VIEW_DEF`` and the other ``VIEW_`` variables of ``checks/views.mk`` point
the checks elsewhere.

Results on the views of run r20:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - ``view_lef``
     - PASS
     - size, ``SYMMETRY X Y``, 349 pins and 104 strap ends agree. M6 301 of
       1,958 tracks open with 301 free in the layout, M7 1,142 of 3,071 open
       with 1,142 free.
   * - ``view_liberty``
     - PASS
     - within 0.4 ps at SS, 0.3 ps at FF and 0.2 ps at TT
   * - ``gds_layers``
     - PASS
     - no shape above M7 among 490,456

The abstract writer leaves ``SYMMETRY`` out and closes every layer that the
block uses over the whole die. The hand-off adds ``SYMMETRY X Y`` and
replaces the M6 and M7 obstructions with the block's own shapes on these
layers, taken from a second abstract written without bloating.

Open items
----------

- The SRAM figures rest on a typical-only view.
