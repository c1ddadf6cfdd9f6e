Hondara-MTX floorplan
=====================

The block is hardened flat as ``hondara_mtx`` on a seven-layer ASAP7 stack
(M1 to M7). Ten 256x64 SRAMs stand along the north and south edges: the
eight shadow banks in two rows of four in the eastern half, and the two log
SRAMs on the north edge west of them. The logic fills the band between the
bank rows and the western part of the core. Stimulus and observation pins are
on the west edge, log pins on the north edge, and the core clock, resets and
scan ports on the south edge. This document derives the sizes and records
what the layout flow (``make place``) builds from them.

Outline
-------

The core is sized from the synthesized area at a starting utilization of 53%
and an aspect ratio of 1.6 to 1 (width to height), by
``flow/scripts/outline.py``. The height is rounded up to a multiple of
2.16 um, which is eight rows and also a multiple of the M4 pitch, so that an
SRAM flush with either core edge has its pins on M4 tracks. The width is
rounded up to a multiple of 0.432 um, a multiple of both the site width and
the M5 pitch.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard-cell area after synthesis of run r9 (``LANES`` = 4, before
       scan)
     - 5,178.9 um2 in 33,523 cells
   * - SRAM area, 10 x 16.72 x 42.0 um
     - 7,022.4 um2
   * - core area at 53%
     - (5,178.9 + 7,022.4) / 0.53 = 23,021 um2
   * - width and height at 1.6 to 1
     - 191.9 x 120.0 um
   * - core, rounded up
     - 192.240 x 120.960 um = 23,253.4 um2 (52.5%)
   * - core margin on every side
     - 2.16 um
   * - die
     - 196.560 x 125.280 um

The outline follows the synthesized area until the RTL is frozen. It is then
written into ``flow/config.mk`` as ``OUTLINE_FROZEN`` (core width and
height), and ``outline.py`` takes it from there. Synthesis of run r15 gives
5,190.5 um2 in 33,566 cells, 52.5% of the frozen core together with the
SRAMs.

In run r20 the scan flip-flops raise the utilization at the floorplan to
55.4%, tap cells aside. After placement and timing repair the standard cells
take 5,987.7 um2 in 36,865 cells, with 3,288 tap and end cells (95.9 um2),
which is 56.4% of the core together with the SRAMs.

SRAMs
-----

Each SRAM has its signal pins on M4 along one side edge, which faces west in
R0 and east when mirrored (MY). The SRAMs are placed in mirrored pairs, MY to
the west of R0, so that the two pin edges of a pair face one channel of
18 um. The non-pin edges of neighbouring pairs abut.

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - x of the west edges (um)
     - y of the south edge (um)
     - orientation, west to east
   * - north banks
     - ``g_bank[0]`` to ``g_bank[3]``
     - 91.52, 126.24, 142.96, 177.68
     - 81.12
     - MY, R0, MY, R0
   * - south banks
     - ``g_bank[4]`` to ``g_bank[7]``
     - 91.52, 126.24, 142.96, 177.68
     - 2.16
     - MY, R0, MY, R0
   * - log
     - ``u_log.g_ram[0]``, ``u_log.g_ram[1]``
     - 40.08, 74.80
     - 81.12
     - MY, R0

A bank row is 4 x 16.72 + 2 x 18 = 102.88 um long and ends at the east core
edge (194.40 um). Since half the core width is 96.12 um, each row starts
6.76 um west of the middle. The log pair is 2 x 16.72 + 18 = 51.44 um long and
ends where the north bank row starts. The band between the bank rows is
120.96 - 2 x 42 = 36.96 um tall (y 44.16 to 81.12 um).

Rows are cut 1.95 um from each SRAM (``MACRO_ROWS_HALO_X``), so that with
rows on the 0.054 um site grid the keep-out on a pin side lies between 1.95
and 2.0 um. The kit's default of 10 um would not fit the channels. A channel
keeps 14.0 to 14.1 um of rows, in which the bank's own pipeline is placed. Rows
are cut 2 um above and below the SRAMs.

Units
-----

No region or fence is set. The pins and SRAMs pull the units into the planned
arrangement, and the floorplan check holds the placed centroids to it. The
centroids below are those of the placement of run r15, taken over the lower
left corners of each unit's cells. The floorplan check finds the FIFO, the
generator, the lanes, the decoder and the bank pipelines at the same places
in run r20.

.. list-table::
   :header-rows: 1

   * - unit
     - planned place
     - centroid after placement (um)
   * - ``mtx_obs_fifo``
     - north-west, beside the observation pins
     - (18.9, 77.7)
   * - ``mtx_generator``
     - south-west, beside the stimulus pins
     - (31.9, 25.6)
   * - ``mtx_config``, ``mtx_timebase``
     - between the FIFO and the bank rows
     - (71.4, 39.5), (85.2, 41.2)
   * - lanes (``g_lane``)
     - in the band between the bank rows
     - (78.7, 58.2)
   * - bank pipelines
     - in their pair's channel
     - within 12.5 um of the centre line of their channel
   * - ``mtx_log``
     - below the log SRAMs
     - (82.7, 75.2)

Pins
----

Signal pins lie on M4 on the west edge and on M5 on the north and south
edges, on every other track (0.096 um apart), and 2 um or more from the
corners. Up to release 1.2 the pin placer chose the positions within the
regions below, keeping each bus in order, so they moved with the netlist.
Chip integration has wired to release 1.2's pins, so from release 1.3 on
every signal pin is placed where release 1.2 has it, with the same layer and
shape (``flow/scripts/place_pins.tcl``). The places come from the pin frame
``signoff/hondara_mtx.release_1_2.def``, which holds release 1.2's die, rows,
SRAMs and pins and nothing else. It is written by
``flow/scripts/pin_frame.py`` from the final DEF of release 1.2 (commit
c4fb319, ``make eco-final``). The sign-off compares the layout with the same
frame (ports, pins, pin order and outline). A netlist whose ports differ
from the frame stops the floorplan. Positions are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - position (um)
   * - ``obs_*``
     - west
     - y 76.4 to 88.8, within the region 0.56 to 0.96 of the die height
   * - ``clk_trace``
     - west
     - y 65.4, below the observation pins
   * - ``stim_*``
     - west
     - y 26.1 to 38.5, within the region 0.04 to 0.44 of the height
   * - ``log_*``
     - north
     - x 65.0 to 71.2, over the log SRAM channel (x 56.8 to 74.8)
   * - ``clk_core``
     - south
     - x 84.6, 6.9 um west of the south bank row
   * - ``core_rst_n``, ``trace_rst_n``, ``scan_*``
     - south
     - x 39.4 to 41.1, in the region from 0.2 of the width to 3 um west of
       ``clk_core``
   * - ``VDD``, ``VSS``
     - north and south
     - the ends of the M7 straps

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - root gates
     - gate positions (um)
   * - ``clk_core``
     - 1000 ps (1250 ps at 800 MHz)
     - ``u_gate_config``, ``u_gate_generator``, ``u_gate_check``,
       ``u_gate_log``
     - (80.6, 3.0), (82.6, 3.0), (84.6, 3.0), (86.6, 3.0), above the pin
   * - ``clk_trace``
     - 1333 ps (1666 ps at 800 MHz)
     - ``u_gate_storage``
     - (3.0, 66.2), beside the pin

The root gates (``ICGx2_ASAP7_75t_L``) are placed by
``flow/scripts/place_clock_gates.tcl`` on the free site nearest to a point
3 um inside their clock pin, and are fixed before placement. The four core
gates are set 2 um apart along the row above ``clk_core``, from 4 um west of
the pin to 2 um east of it. Positions are lower left corners, from runs r15
and r20.
Synthesis infers 615 more gates of the same cell below them. Every gate's
test enable is ``scan_en``. Up to placement the clocks are ideal.

Clock tree
----------

The tree is built below the root gates from the repaired placement
(``make cts``). Its skew is bounded to 40 ps, which keeps the registers at
the ports inside the sign-off rule of 5% of the period (50 ps at
``clk_core`` at 1 GHz, 62.5 ps at 800 MHz) or 30 ps from the mean arrival. Without a bound the builder
would spend skew on timing. Clock nets are routed on M5 to M7, and estimated
with the resistance and capacitance of M5 while the tree is built. Every clock
net above the leaves has the rule ``clock_double``, which doubles the spacing
on M5 to M7. The width stays at the minimum, since the width tables of these
layers allow no width between the minimum and five times it.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency
     - skew
     - wire
   * - ``clk_core``
     - 7,477
     - 925
     - 121.0 to 236.7 ps
     - 115.7 ps
     - 15,513 um
   * - ``clk_trace``
     - 1,180
     - 75
     - 127.3 to 144.6 ps
     - 17.3 ps
     - 1,535 um

Figures are those of the routed layout of run r20. Buffers and wire are
counted along each tree in the routed database, and the buffers include the
ten that drive the SRAMs. Latency and skew are those of the project's
clock-tree check at the slow corner, on the extracted parasitics and without
derates. That check takes the earliest arrival of the early analysis and the
latest of the late one over every clock pin, the SRAMs' included, and the
earliest ``clk_core`` pins are those of the SRAMs, which are clocked ahead of
their registers. Over the registers alone, sign-off at SS finds the arrivals
of ``clk_core`` within 20.0 ps of each other.

The SRAMs' clock pins are taken off their nets before the tree is built
(``flow/scripts/before_clock_tree.tcl``), because the builder would give them
a tree of their own that reaches them well ahead of the flip-flops. Once the
register tree exists, each SRAM gets a buffer of its own (a BUFx8 at first), placed
beside the leaf buffer of its former clock that is nearest to its clock pin
and fed from the same net (``flow/scripts/after_clock_tree.tcl``). An SRAM
hung straight on that leaf net delayed the other sinks there by over 100 ps
with its 25 fF pin.

At the leaf level the SRAM's clock came 22.5 ps after the registers that
launch into it at FF (median, run r15), while an SRAM input holds for 50 ps
and those registers give it about 43 ps. Each SRAM's buffer therefore climbs
its tree one buffer level at a time, to the net that feeds the buffer it
passes (``flow/scripts/sram_clocks.tcl``). It climbs until the SRAM's clock
leads the mean launch into it by 25 ps at FF, with placement parasitics,
which with the 10 ps hold uncertainty and repair's 7 ps margin leaves most
inputs without a hold buffer. It
never passes an inverter or a clock gate, so the shadow SRAMs stay behind
``u_gate_check`` and the log SRAMs behind ``u_gate_log``.

A step is tried with the buffer in three places: beside the buffer it
passes, where it stood before the step (beside the SRAM, unless an earlier
step moved it), and halfway between the two, each with the buffer sized
from BUFx4 to BUFx12f. A whole level moves the SRAM's clock by 50 to 60 ps
at SS, and the weaker sizes give part of one. Of the places and sizes that
meet every bound, the one with the largest lead is kept. The bounds are that the lead
grows, that setup slack at the SRAM's inputs stays at 150 ps or more at SS,
that no register's clock moves by more than 5 ps, and that the SRAM's clock
leads the latest register clock by no more than 60 ps at SS. The last bound
keeps the tree within the clock-tree check's 100 ps at 1 GHz, which counts
the SRAMs' clock pins with the registers' (see Release 1.8). If no place
meets them, the step is taken back and that SRAM climbs no further. Beside the passed buffer the
SRAM's buffer drives a long wire back to the SRAM, which in release 1.3 cost
``g_bank[2]`` and ``g_bank[3]`` more than the level gained. Left near the
SRAM, the buffer lets the upper net carry that wire instead. The climb
repeats until no SRAM moves. The earlier clock takes setup slack from the
SRAM's inputs, which had 277 ps or more at SS, and gives it to the paths out
of the SRAM, which had 782 ps or more.

.. list-table::
   :header-rows: 1

   * - SRAM
     - fed from
     - lead at FF
   * - ``g_bank[0]`` to ``g_bank[3]``
     - ``clknet_2_0__f__09348_``, below ``u_gate_check``, through a BUFx4f
     - 25.7, 27.9, 31.1, 34.6 ps
   * - ``g_bank[4]``, ``g_bank[5]``
     - ``clknet_leaf_1__09348_``, through a BUFx8 and a BUFx6f
     - 28.3, 36.3 ps
   * - ``g_bank[6]``
     - ``clknet_2_0__f__09348_``, through a BUFx4
     - 35.8 ps
   * - ``g_bank[7]``
     - ``clknet_3_2__f__09348_``, through a BUFx12f
     - 25.7 ps
   * - ``u_log.g_ram[0]``, ``u_log.g_ram[1]``
     - ``clknet_3_5__f__09346_``, below ``u_gate_log``, through a BUFx8
     - -11.4, -10.1 ps

Leads are those of the tree step of the released layout (run r58). Every
bank reaches the 25 ps lead within 60 ps of the latest register at SS. The
log SRAMs stop at the step above ``clkbuf_3_5__f__09346_``, which would
leave 117 and 119 ps of setup at their inputs, under the 150 ps floor.

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets follow the registers' mean clock arrival. The
port delays of the first reading are removed before that. The delays of
``scan_en`` are set with ``-add_delay`` and would otherwise stay beside the
new ones, launching at the ideal clock edge into every SE pin and clock gate
with the tree's whole latency as a hold miss. The hold buffers of the
placement's repair, which saw ideal clocks, are taken out first.

Timing is then repaired at the slow and the fast corner, setup first and
then hold, with a hold margin of 7 ps on top of the constraints' 10 ps hold
uncertainty. Between global routing's estimate and sign-off's extraction of
release 1.0, hold moved by up to 5.1 ps at the ends within 15 ps of failing
and by up to 6.9 ps at those within 20 ps. Hold repair may use the LVT
delay cells HB1xp67 to HB4xp67, which the platform's bar on fractional-drive
cells would otherwise leave out (``flow/scripts/hold_repair.tcl``). No other
step uses them except the hold round after routing. Repair pads no end that
meets the margin. The flow's constraints alone give the scan inputs a
minimum input delay of -30 ps, so that repair builds 30 ps more hold margin
on their paths. These paths run from the south edge to the first
flip-flop of each chain, and sign-off times them from its own reference
register at the registers' mean arrival, which in run r19 lay 32 ps ahead of
the first flip-flop of chain 6.

.. list-table::
   :header-rows: 1

   * - layout
     - ends missing the margin after the tree
     - hold buffers after the tree
     - at global routing
     - routed
   * - release 1.0 (run r15), margin 10 ps
     - 1,316
     - 3,629
     - 4,372
     - 4,372
   * - run r20
     - 445
     - 511
     - 575
     - 575

The 575 hold buffers of run r20 serve 292 scan inputs, 150 D inputs, 104
SRAM inputs and 29 logic gates. 510 of the 542 ends they serve have one in
front of them, and none more than three. Shift hops between flip-flops of
different clock gates bring most of the scan inputs among them, since the
stitch runs before the tree and cannot see the gates' arrivals.

Routing
-------

Signal nets are routed on M2 to M7 and clock nets on M5 to M7. Global routing
is judged before detailed routing: it must end without overflow and with
timing nearly met, after its own repair. Detailed routing runs up to 64
iterations. ASAP7 has no antenna rules, so the antenna repair after global
and detailed routing finds nothing, but it stays in the flow. Every empty site
is then filled with filler cells (``FILL_CELLS``). The kit has no metal fill
rules, so there is no density fill.

The GDS is merged by KLayout from the final DEF and the cells' GDS. The
SRAMs have no layout and stay black boxes. ``flow/scripts/check_gds.py``
fails the step on any shape above M7, and on a supply pin that is not at the
end of an M7 strap on the north or south edge.

Hold round after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold at global routing with both corners loaded in one
session, while the sign-off times one corner at a time. On the routed layout
of run r40 the sign-off read the worst FF hold at +2.8 ps, below release
1.3's +3.7 ps, and read the worst ends about 2 ps lower than the flow's own
extraction did (2.8 against 4.7 ps and 3.0 against 5.2 ps). The stage
``make eco``, between ``make route`` and ``make final``, therefore runs one
more hold round on the routed and filled database
(``flow/scripts/hold_eco.tcl``).

The round loads the FF libraries alone, reads the constraints as they are
read after the tree, with propagated clocks, extracts the routed wires and
times hold on that extraction, in a session for each mode. The shift
session lists its ends, and the functional session adds the cells for the
ends of both lists (since release 1.6; before, only func mode was judged). Every end below 7 ps
(``HOLD_ECO_MARGIN`` in the Makefile) gets one HB1xp67 in front of its pin,
placed at the pin. The margin keeps an end above release 1.3's +3.7 ps at
sign-off despite the offset of about 2 ps. The new cells are named like the
repair's buffers, so that they are counted with them. A port below the
margin is reported and left as it is. The fill is taken out, the new cells
are legalized with every other cell locked, and the fill is put back. The
nets whose loads changed lose their wires and are routed again in an
incremental session of the global router, and the detailed router wires
them. The database written by ``make route`` stays as the router left it,
and the round writes the one that ``make final`` reads.

In run r41 the round found five ends below the margin on run r40's routed
layout:

.. list-table::
   :header-rows: 1

   * - end
     - path
     - slack before the round
   * - ``g_lane[2].u_verdict.mismatch_data[2]``, D
     - time stamp from ``u_timebase.cycle_count[2]``
     - 4.5 ps
   * - ``g_lane[1].u_verdict.mismatch_data[2]``, D
     - time stamp from ``u_timebase.cycle_count[2]``
     - 4.7 ps
   * - ``u_generator.issue_data[28]``, SI
     - shift hop
     - 5.2 ps
   * - ``g_lane[3].u_verdict.mismatch_data[2]``, D
     - time stamp from ``u_timebase.cycle_count[2]``
     - 5.6 ps
   * - ``u_generator.g_agent[4].u_agent.proposal_index[0]``, SI
     - shift hop
     - 6.7 ps

With one delay cell on each, the sign-off's slack groups read FF hold at
+5.5 ps instead of +2.8 ps, and setup at SS stays at +270.8 ps. The hold
buffers grow from 264 to 269. The worst FF hold end of run r41 is the D
input of ``g_lane[0].u_verdict.mismatch_data[2]``, from the same bit of the
time base, which the round's own timing had at 7 ps or more.

The worst 50 FF hold ends of each clock after the round fall into the
classes below (run r41, the flow's extraction, ``make layout-figures``).
Four of the eight D inputs between gate subtrees are time stamps, which run
from the free-running time base into the check path's gated registers.

.. list-table::
   :header-rows: 1

   * - class
     - ends
   * - SI, shift hop between clock-gate subtrees
     - 43
   * - D input between clock-gate subtrees
     - 8
   * - observation input port
     - 46
   * - SI, shift hop between leaves of one gate
     - 1
   * - SI, shift hop at a synchronizer stage, leaves of one gate
     - 2

ECO of release 1.2
------------------

Release 1.2 was made on a copy of release 1.1's routed database by an ECO
script of its commit (c4fb319, ``make eco``). Before any edit the script
measures the room around the decoder: in the box of the decoder's cells,
34.2 to 162.0 um by 12.2 to 102.1 um, cells take 7,263.7 um2 and fill and
decap cells 3,555.6 um2, which is the only room that new cells can take
without moving a placed cell. The change needs 257 cells, of 45.1 um2
together.

Counters, nets and registers are found by their names in the RTL. The
script builds the flag logic, the peak pair's step gates and the read merge,
and inserts each flag into the scan chain just ahead of its counter's bit 15.
The flags take their clock from the leaf net of that bit, below the
decoder's root gate. Each new cell is set at the mean place of the cells
that it connects to, and the fill and decap cells are removed. Every other
cell is locked while the new cells are legalized, so no placed cell moves
(the new cells moved 1.2 um on average and 10.4 um at most), and the fill
and decap cells are put back in the remaining gaps. The edits are made
inside an incremental session of the global router, which then routes the
nets that they touched, and the detailed router wires those nets. The
flow's own final steps fill, extract and stream the result as the flow
variant ``eco``, and the views are written from it as for release 1.1.

The reset gets an inverter of its own for the 45 write-or-reset terms: on a
first trial the script used the inverter that already drives the block's
reset tree, whose slew rose to 500 ps and cut setup slack at global routing
from +271.7 to +125.3 ps (run r23).

Release 1.3
-----------

Release 1.3 is laid out again from synthesis of the RTL that holds release
1.2's counters, in release 1.2's outline and pins, with the chains stitched
in tree order and the spare groups placed (run r29, rebuilt unchanged by
the committed flow in run r31). The before column is release 1.2's layout,
the ECO of run r26 on release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run r26)
     - release 1.3 (run r29)
   * - hold buffers in the routed block
     - 575
     - 317
   * - on scan inputs, of them between clock-gate subtrees
     - 292, nearly all
     - 32, 22
   * - on D inputs, SRAM inputs, logic gates
     - 150, 104, 29
     - 141, 114, 30
   * - scan inputs short of the hold margin before repair
     - not logged
     - 16, worst at -10.4 ps
   * - shift hops between clock-gate subtrees, leaf nets, root gates
     - 820 of 8,649 between gates in release 1.0 (run r18), others not
       counted
     - 652, 816 and 11 of 8,696
   * - placed standard cells, of them spares and their ties
     - 38,606, none
     - 38,668, 396 and 72
   * - standard-cell area
     - 6,193.8 um2
     - 6,212.3 um2 (6,154.0 without spares)
   * - wire length
     - 283,656 um
     - 291,431 um
   * - setup at SS, func and shift
     - +245.3, +397.2 ps
     - +265.7, +437.1 ps
   * - hold at FF and SS, worst of both modes
     - +5.3, +11.7 ps
     - +3.7, +17.9 ps (shift alone +5.3, +21.6 ps)
   * - ``clk_core`` skew at SS, at the registers (own check)
     - 115.7 ps
     - 80 ps (run r31)
   * - SRAM clock lead of ``g_bank[2]``, ``g_bank[3]`` at FF
     - 6.6, 1.7 ps
     - 8.2, 3.2 ps
   * - static drop, VDD and VSS
     - 1.79%, 1.90%
     - 1.80%, 1.90%

The hold buffers on scan inputs fell from 292 to 32 with the tree order, and
the whole count from 575 to 317, against the target of 350. The new
synthesis and placement took 9 fewer on D inputs and 10 more on SRAM inputs.
Of the SRAMs, ``g_bank[2]`` and ``g_bank[3]`` still lead their launch by
less than 15 ps, since a step up their tree lengthens the buffer's wire more
than it saves (lead 7.8 to -17.4 ps and 3.0 to -11.1 ps for the steps taken
back). Hold at FF is 1.6 ps closer than in release 1.2 and stays positive
in every mode and corner.

Global routing ended with 42 gcell edges over the adjusted capacity and
none short of tracks (6 with release 1.1's flow on the same RTL), around the
west end of the band between the bank rows, and detailed routing ended
with no violation. Two spare groups sit in that area.

ECO of release 1.4
------------------

Release 1.4 adds CONTROL bit 1 (``stop_on_mismatch``, see the interface's
Stopping on a mismatch) to release 1.3's routed database by a metal-only
ECO, ``eco/stop_on_mismatch.tcl`` (``make eco``). No cell is added, removed,
moved or resized, and the fill stays: the change is built from the spare
cells that release 1.3 placed, and only metal and vias change.

The script finds every object by query. The registers are taken by their
RTL names (``u_config.run``, ``u_config.counter_stage_record``,
``u_config.spare_data``, the four ``mismatch_valid`` registers), and the
nets by tracing from them: run's D multiplexer gives the two factors of the
CONTROL write strobe, the write data bit 0 and the hold term, which is low
under a write or a reset. Bit 0 of the write data must be the net that the
counter stage loads as record bit 0, and bit 1 is the net that it loads as
record bit 1. Run's term in the read multiplexer sits beside the two halves
of the read address compare, and the script checks that both depend on
nothing but ``read_record[23:16]``. The script stops on any structure that
differs from what it expects.

With W the write strobe, H the hold term, D1 the write data bit 1, S the new
register and M1 to M4 the inverted ``mismatch_valid`` outputs, the change
is::

    S    <= W & D1 | S & H
    run  <= W & D0 | run & H & (~S | M1 & M2 & M3 & M4)
    read_bit_1_low = read_bit_1_low & (~S | address != 0)

so that a mismatch clears ``run`` only where no write of the same edge
sets it, and bit 1 keeps its value except under a write or a reset. The
stop term enters run's multiplexer on its hold input alone. The reset is
already inside W and H. The register keeps the true value of bit 1, and its
QN output serves every use as ~S.

Each gate takes the nearest spare group, seen from the centre of the cells
that it joins, that still has a free cell of a kind able to make it, in the
order of the table below. A spare whose output already drives a load counts
as taken. The spare mix has no NAND, NOR or three-input AND, so the script
makes an AND from an AOI21 with B left on its tie and an inverter behind
it, a NOR from an AOI21 with A1 and A2 joined, and an AND from an OA21 with
A2 left on its tie. This costs one cell (the inverter of the lane pair's
AND) and the group's OA21, which the CONTROL write strobe takes as an AND,
so the read gate goes to group 0, 24 um from the read multiplexer. An
XOR, MUX, NAND or NOR spare was not needed.

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - group and distance (run r34)
   * - bit 1 register
     - SDFHx1
     - 20, 13.8 um from run
   * - no mismatch in lanes 0 and 1
     - AND2x2
     - 0, 4.5 um from the verdict registers
   * - no mismatch in lanes 2 and 3
     - AOI21x1 as NAND2 and INVx2
     - 0, 4.5 um
   * - stop term ``~S | M1 & M2 & M3 & M4``
     - AO21x1
     - 0, 4.5 um
   * - run hold term
     - AND2x2
     - 20, 13.1 um from run's D multiplexer
   * - CONTROL write strobe
     - OA21x2 as AND2
     - 20, 13.1 um
   * - write or reset ``~H``
     - INVx2
     - 20, 13.1 um
   * - bit 1 hold ``S & H``
     - AOI21x1 as NOR2
     - 20, 0.6 um from the register
   * - bit 1 next
     - AO21x1
     - 20, 0.6 um
   * - read address not 0
     - OR2x2
     - 0, 18.2 um from the address compare
   * - read value bit 1
     - OA21x2
     - 0, 24.0 um from the read multiplexer

The register takes the decoder's gated clock (``u_gate_config``), which
the RTL gives bit 1: the script finds the root gate from run's clock net
and takes the leaf of its tree that is nearest to the spare and has a chain
hop between two of its own flops (the nearest leaf has none). The register
enters that hop, on SE from the hop's own scan enable and with its SI from
the hop's net, and drives the next flop's SI from QN. Chain 4 grows from
1,075 to 1,076 flops and changes its polarity. The decoder's root gate is
open whenever a mismatch is counted or a configuration record is in
flight, so the register needs no change to any enable.

The edits are made inside an incremental session of the global router.
The wires of every touched net are destroyed: the spares' tie nets, the
nets whose loads moved, the clock leaf and the new nets. The incremental
session then routes them, and the detailed router wires them. The router
may also rewire a few untouched nets that cross the same gcells (five in
run r34, among them a clock trunk and the decoder gate's enable), which the
sign-off's ``nets_rerouted`` counts. The flow's
own final steps extract and stream the result as the flow variant ``eco``,
and the views are written from it as for release 1.3. Release 1.3's results
stay where they are.

The ECO's sign-off configuration reads the patched sources, keeps the base
layers, ports, pins, pin order and outline of release 1.3's routed database
under ``[frozen]``, and asks for no added, removed, moved or resized cell.
Equivalence runs three ways: sign-off ``equiv`` against the patched RTL as
synthesized, sign-off ``rtl`` against the patched RTL, and the project's own
equivalence check (``make eco-equiv``). The used spares are no longer
counted as spares by the spare-cell check.

Release 1.5
-----------

Release 1.5 is laid out again from synthesis of release 1.4's folded
sources, in release 1.3's frame. Its flow has four changes: the SRAM clock
step that may leave the buffer beside the SRAM or halfway, chain heads
nearest their pins with a new input buffer at each scan input, spare groups
off the SRAM halos and root gates with four more kinds, and the hold round
after routing. The layout is run r41, which is the routed layout of run r40
after the hold round. The before column is release 1.3's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run r29)
     - release 1.5 (run r41)
   * - hold buffers in the routed block
     - 317
     - 269
   * - SRAM clock lead of ``g_bank[2]``, ``g_bank[3]`` at FF
     - 8.2, 3.2 ps
     - 25.8, 28.8 ps
   * - chain head distance from the scan input, all chains
     - 41.4 to 176.3 um
     - 5.7 to 218.8 um
   * - head wire, all chains
     - 85.2 to 286.5 um
     - 6.2 to 220.6 um
   * - inverters in front of the heads
     - 2, on chain 6
     - none
   * - shift hold at FF on the head hops, worst
     - +25.7 ps
     - +40.0 ps
   * - spare groups, spare and tie cells
     - 36, 396 and 72
     - 31, 465 and 93
   * - setup at SS, func and shift
     - +265.7, +437.1 ps
     - +270.8, +400.2 ps
   * - hold at FF, worst of both modes
     - +3.7 ps
     - +5.5 ps
   * - gcell edges over the adjusted capacity at global routing
     - 42
     - 35 (run r40)

Of the three changes before routing, the SRAM clock step saves the most
hold buffers. On these sources with release 1.3's flow it alone took the
hold buffers at global routing from 329 to 267, where the spare groups alone
gave 302 and the chain heads alone 326 (runs r38 and r39a to r39c). The hold
round then adds five delay cells to run r40's 264 and lifts FF hold at
sign-off from +2.8 to +5.5 ps.

1 GHz grade
-----------

The 1 GHz grade (Hondara-MTX specification, Speed grades) keeps release
1.5's frame, pins, macros, grid and clock structure. Synthesis, placement,
the tree, routing and repair are run at the 1 GHz grade's periods, and the
one layout is signed off at both grades.

Release 1.5's routed layout (run r41) timed by sign-off at 1.0 ns in func
mode at SS gives +20.8 ps of setup on ``clk_core`` (``log_ready`` into
``u_log.queue_room``), +241.6 ps on ``clk_trace`` (``obs_valid`` into
``obs_ready``) and +150.2 ps on the FIFO words' bound, with hold at FF
unchanged at +5.5 ps. Its worst 50 setup ends of ``clk_core``, timed by
``flow/scripts/setup_classes.tcl`` on the flow's extraction at SS alone,
fall into these classes. The worst 50 of ``clk_trace`` are all port paths at
+238 ps or more.

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - worst
   * - dispatch, from the FIFO's head select
     - 17
     - +10.1 ps
   * - port registers (``log_ready``, ``stim_ready`` into queue and gate enables)
     - 14
     - +6.7 ps
   * - verdict counters
     - 5
     - +5.8 ps
   * - generator, from the agent enables
     - 5
     - +15.8 ps
   * - bank pipeline (scrub due count)
     - 3
     - +4.3 ps
   * - configuration decoder (saturation flags)
     - 2
     - +7.6 ps
   * - clock gate enables, from a bank
     - 2
     - +8.2 ps
   * - log, ring read address into the log SRAM
     - 1
     - +1.4 ps
   * - FIFO read side
     - 1
     - +20.4 ps

No class lies short of the period, so the plan keeps the RTL and closes
the grade in the layout. Repair works at 1.0 ns from the start, so that
sizing and buffering give these paths margin. The worst port path is logic,
not wire: of the 384.6 ps from ``log_ready`` to ``u_log.queue_room[2]`` at
sign-off, 372.6 ps are the eleven cells of the queue's count, five of them
full adders. Its capture register is clocked 38.9 ps ahead of the mean
arrival, so the path has about 423 ps of its 462 ps share. The
``stim_ready`` ends are enables of register-level clock gates, which are
clocked ahead of their registers in the same way. Should the layout leave
these paths short, the RTL change would compute the count for both values of
``log_ready`` from registers and select with the pin.

Global routing of release 1.5 ended with 35 gcell edges over the adjusted
capacity, all in one area between the log SRAMs and bank 4
(42 x 17 um, x 62 to 104 um and y 53 to 70 um), 21 of them horizontal.
The area holds 3,231 cells: the lane and log registers, 89 of the 620
register-level clock gates with their gated trees, and 337 of the repair's
2,205 buffers. Most of the edges carry the first net of a gated tree.

A cap of 50% on the cell density over the band's west end (run r45) moved
the overflow to both sides of the cap, 20 edges after repair, and was not
kept. Two causes were then found in the area itself:

- Each via stack from the M2 rails up to M5 had as many cuts as the strap
  is wide (14), so its M3 pad, 486 nm wide, closed the M3 tracks under the
  strap at every rail. East of the log SRAMs the M5 straps stand twice as
  dense. The stacks now have four cuts (``-max_columns 4`` in
  ``flow/scripts/power_grid.tcl``), which raised M3's capacity from 470,965
  to 539,950 and left 2 edges (run r46).
- Those 2 edges each carried three first nets of gated trees with the
  double-spacing rule. The first net below a register-level gate is short,
  so it now keeps the default spacing (274 clock nets keep the rule, 692
  before), and global routing ends with no edge over capacity (run r47).

The estimate of static drop at placement went from 2.84/2.93% (release
1.5's placement) to 3.04/3.12% with the narrower stacks, at the estimate's
assumed activity; sign-off's drop is lower (see Power grid).

The flow's own reports time one corner a session, as sign-off does, and the
hold round after routing judges both modes. The chain 6 head and the log
SRAMs' clock lead stay as they are unless a cheap fix shows up; their causes
are given under Scan and Clock tree.

Outputs
-------

``make final`` writes the files that sign-off reads into ``build/flow/final``,
and ``make handoff`` the views for the level above into
``build/flow/final/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``hondara_mtx.def``
     - routed layout, written from the final database
   * - ``hondara_mtx.gds``
     - merged layout
   * - ``hondara_mtx.v``
     - final netlist, without filler and tap cells
   * - ``views/hondara_mtx.lef``
     - abstract, with ``SYMMETRY X Y`` and the block's own shapes as the M6
       and M7 obstructions
   * - ``views/hondara_mtx_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, one corner each
   * - ``views/hondara_mtx_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics, one extraction under each corner's name
   * - ``views/hondara_mtx.func.sdc``, ``.shift.sdc``
     - the constraints of each mode as resolved on the layout
   * - ``views/make_platform.py``
     - the stack set-up script, for the level above

Each timing model is written in a session that has loaded only its own
corner, because with several corners loaded every model gets the slow
corner's clock-to-output. The models are written from
``constraints/hondara_mtx.views.sdc``, which reads the functional
constraints without the driving cell on the inputs. The model would
otherwise count that cell into every arc, and the level above sets its own
drivers.

``make signoff`` rebuilds every stage whose inputs changed, runs the whole
sign-off of each grade into ``build/signoff/hondara_mtx`` and
``build/signoff/hondara_mtx_1ghz``, and then the project's own checks of
``checks/checks.mk`` at each grade on the final netlist, DEF, database,
parasitics and GDS. Between layouts, ``make signoff-timing`` runs the slack
and electrical checks of both grades alone into ``build/signoff/timing_*``. Open items of the sign-off stand in
``signoff/pending``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - extent
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.408
     - 0.072
     - 5.4
     - the whole core
   * - M5
     - vertical
     - 0.504
     - 0.072
     - 5.4, half a pitch from the first set
     - from the log SRAMs (x 40.08) to the east edge
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - the whole core
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 7.56
     - to the north and south die edges

The SRAMs' M4 rails connect to the M5 straps above them. M6 to M7 vias are
set 0.08 um apart, because the default array puts V6 cuts 34 nm apart where
45 nm are needed. Each net has 52 pins, one 1 um long at each end of each of
its 26 M7 straps, and no others.

A strap blocks every track whose minimum-width wire would come within the
wide-wire spacing of 0.072 um. On M7 that is 11 to 12 tracks of 0.064 um for
each 0.544 um strap, so a VDD and VSS pair every 7.56 um takes about 19% of
the tracks. On M6 a 0.288 um strap blocks 7 to 8 tracks, and a pair every
10.8 um about 8.5%. The floorplan check measures the shares on the placed
layout (run r20).

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - measured share of tracks
   * - M7
     - 20%
     - 18.8%
   * - M6
     - 10%
     - 8.1%
   * - M5
     -
     - 33.1%

Since current enters only at the north and south edges, the static drop in
the middle of the core grows with the square of the half height (60 um) and
falls with the north-south conductance of M5 and M7 together. With M7 bounded
by its track share, the rest comes from M5. The second, wider M5 set covers
the SRAMs, which draw 4 mW each, and the band. The drop was estimated on the
placed layout by ``flow/scripts/ir_estimate.tcl`` at the typical corner, with
the logic at a toggle rate of 0.1 on the inputs (14.7 mW) and 40 mW in the
SRAMs.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - M7 at 10.8 um, M5 0.12 um at 5.4 um with a second set over the banks
       (run r5)
     - 5.08%
     - 5.03%
   * - as built (run r9)
     - 2.21%
     - 2.32%

The worst point of the estimate is the storage clock gate on the west edge,
halfway between the north and south edges, which carries the switching of
its whole unbuilt tree. Without it the worst point is the eastern log SRAM
(``u_log.g_ram[1]``), at 2.10% on VDD and 2.14% on VSS. Sign-off of run r20
solves the routed grid at the workload's power with 4 mW added to each SRAM,
and finds 1.79% on VDD at the SRAM of ``g_bank[1]`` and 1.90% on VSS at that
of ``g_bank[2]``.

Scan
----

Every flip-flop is replaced by its scan twin (``SDFHx1`` to ``SDFHx3``, same
drive) after the floorplan, and ``scan_en`` is connected to every SE pin and
every clock gate's test enable (``flow/scripts/scan_swap.tcl``). The chains
are stitched twice. After a first global placement they are stitched by
location (``flow/scripts/scan_stitch.tcl``), so that placement and its repair
see shift nets of about their final length. Once the clock tree is built
they are stitched again in the tree's order
(``flow/scripts/scan_restitch.tcl``), and that order is the one delivered.

Stitching in tree order
~~~~~~~~~~~~~~~~~~~~~~~

The hold check of a shift hop compares the launch clock's earliest arrival
with the capture clock's latest, and the 5% derate applies to the part of
the two clock paths that they do not share. Two flip-flops on one leaf net
share all but their last wire. Two flip-flops below different clock gates
that part near the root differ by over 100 ps of path each, which costs
about 10 ps of hold at the fast corner. The nominal skew of such hops was
only -10 to +10 ps in release 1.1, yet hold repair padded 292 of them, so it
is the unshared path and not the skew that needs the buffers.

The chains therefore follow the tree. Starting at each clock pin, the
restitch walks the tree depth first. At every clock net the net's own
flip-flops form one item and each subtree behind a buffer, inverter or clock
gate another, and the items are taken latest clock first, by their mean
early arrival at the fast corner. A hop from one item to the next then
launches on the later clock, so the skew adds to its hold slack rather than
taking from it. The net's own flip-flops follow each other nearest first
from the last one placed. Consecutive flip-flops share a leaf net wherever
the leaf has more than one, and otherwise the deepest common net that the
tree allows. A hop crosses between clock-gate subtrees only where the walk
leaves one subtree for its sibling, and between root-gate subtrees only
where it leaves one root gate for the next (11 hops in run r29).

The core order, without the seven tails, is cut into seven segments of
about equal length, and the trace order forms chain 7. A unit of the order
is a flip-flop, or a synchronizer's two stages, since a first stage is
always followed by its second. Each of the six inner cuts may move by up to
16 units, so that a segment can start at the flip-flop nearest a scan input,
and the first segment always starts with the order. For every segment and
every core scan input the restitch takes the start within that window whose
first flip-flop lies nearest the pin, measured from the pin's centre to the
cell's centre along the axes. The segments then go to ``scan_in[0]`` to
``scan_in[6]`` by the assignment with the least sum of these head distances,
and among equal sums by the least largest distance. As at placement, chain
``i`` ends on bit ``i`` of the cycle count whatever segment it takes, chain 7
ends on the trace reset synchronizer, and spare flip-flops are in no chain.

Each chain starts at a new BUFx2 (``scan_in_buffer<i>``, driving
``scan_in_head<i>``) placed at its scan input pin, just inside the core. The
input buffer, inverter pairs and delay cells that placement and its repair
put between the port and the placement's first flip-flop then lose their
load. The clean-up removes them together with every other buffer, delay cell
or inverter left without a load (15 cells in the tree step of run r41).
Repair after the tree pads the new heads where their hold needs it.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops (run r41)
     - head distance (um)
     - head wire (um)
     - shift hold at FF on the head hop (ps)
   * - 0
     - 1,075
     - 134.6 to 114.2
     - 157.7 to 117.6
     - 43.7 to 58.6
   * - 1
     - 1,073
     - 176.3 to 106.5
     - 177.7 to 108.5
     - 40.6 to 51.4
   * - 2
     - 1,086
     - 113.1 to 79.7
     - 115.5 to 80.5
     - 48.0 to 56.7
   * - 3
     - 1,048
     - 71.2 to 102.5
     - 85.2 to 105.4
     - 47.0 to 48.5
   * - 4
     - 1,092
     - 119.5 to 63.0
     - 134.9 to 64.0
     - 49.5 to 50.9
   * - 5
     - 1,073
     - 64.0 to 5.7
     - 121.2 to 6.2
     - 25.7 to 50.6
   * - 6
     - 1,078
     - 41.4 to 218.8
     - 286.5 to 220.6
     - 37.4 to 49.5
   * - 7
     - 1,180
     - 81.1 to 92.3
     - 116.8 to 96.4
     - 43.1 to 40.0

Each pair of figures gives release 1.3 and then run r41, both measured by
``flow/scripts/chain_heads.tcl`` (``make layout-figures``) on the routed
database of each. The distance runs from the scan input pin to the head
flip-flop along the axes, and the wire is the routed length from the pin
through the cells in front of the head. Hold is that of the path from the
scan input to the head in shift mode, at FF alone on the flow's extraction.
In release 1.3 the head wire ran by way of the cells left beside the
placement's first flip-flop, through two inverters on chain 6. In run r41 no
head has an inverter in front of it.

The head of chain 6 is farther from its pin than in release 1.3 (218.8
against 41.4 um), though its wire is shorter. The scan inputs sit within
0.7 um of each other on the south edge, so every head is about as far from
one pin as from another, and the assignment decides which chain takes a far
head but cannot bring it nearer. The tree order puts the first flip-flops of
that segment in the east, and no start within 16 units of its cut lies
nearer the pins.

Lock-up latch or delay cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lock-up latch (a ``DLLx1`` on the launch clock) gives a hop half a shift
period of hold, at the cost of a cell, a latch that the sign-off must allow,
and an extra half cycle in the chain's timing. A delay cell costs only its
own area. The choice is made from the hold slack that each scan input has
before repair, which holds the skew, the derate on the unshared clock path
and the wire. A scan input short by up to 40 ps, about what two HB4 delay
cells give at the fast corner, takes delay cells. One short by more would
take a lock-up latch, and the flow stops there with an error, since no such
hop has occurred. In run r29, 16 scan inputs were short of the 7 ps margin
before repair, the worst at a slack of -10.4 ps, against 47 and -40.3 ps
with a nearest-first walk, so every hop takes delay cells and no lock-up
latch is used.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - order
   * - 0 to 6
     - ``clk_core``
     - the core flip-flops in tree order, cut into seven parts of about
       equal length
   * - 7
     - ``clk_trace``
     - the trace flip-flops in tree order

Every core chain ends on a register that reset sets, so every scan output is
known after reset in functional mode. No chain ends on a first stage and no
first stage feeds anything but its second stage. The kit's scan flip-flop
has only an inverted output, so each chain inverts at every stage, and a
chain of odd length inverts from ``scan_in`` to ``scan_out``. ``scan_en``
gets its buffer tree from the flow's fan-out limit of 24.

Spare cells
-----------

Groups of spare cells are placed after global placement, before the tree
(``flow/scripts/spare_cells.tcl``), so that a later fix of a few gates can
be made in the metal layers alone. Group centres are chosen on a grid of
2 um bins. A bin is occupied where a standard cell has its centre, tap,
filler and decap cells aside. A centre may only be an occupied bin outside
every macro's box grown by 2.5 um and outside every root clock gate's box
grown by 4 um, because a group stacked on an SRAM's halo or beside a root
gate was moved by up to 16 um in legalization. The first centre is the
allowed bin nearest the mean of the occupied bins. While an occupied bin
lies more than 20 um from every centre, the farthest one adds a centre at
the allowed bin nearest to it, and the step stops with an error if that bin
is already a centre. The radius of 20 um leaves 5 um of the 25 um reach for
the spread of a group once it is legalized, and for cells that the tree and
repair add later.

The mix follows what the ECOs of releases 1.2 and 1.4 used and what a
timing fix needs. The ECO of release 1.2 took scan flip-flops for its flags,
AND, OR, AO, OA and AOI gates and inverters for the flag and gating logic,
and a timing fix takes buffers. The ECO of release 1.4 had to make a NAND
from an AOI21 and an inverter, a NOR from an AOI21 and an AND from an OA21,
so every group now also holds a NAND2, a NOR2, an XOR2 and an AO22. With one
of the group's inverters on its select, the AO22 makes a two-input
multiplexer. Each group holds:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - kind in the name
     - per group
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - ``flop``
     - 2
   * - AND, OR
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - ``and``, ``or``
     - 1 each
   * - AND-OR, OR-AND
     - ``AO21x1_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - ``ao``, ``oa``
     - 1 each
   * - AND-OR-invert
     - ``AOI21x1_ASAP7_75t_L``
     - ``aoi``
     - 1
   * - NAND, NOR
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - ``nand``, ``nor``
     - 1 each
   * - XOR
     - ``XOR2x1_ASAP7_75t_L``
     - ``xor``
     - 1
   * - multiplexer, as AND-OR
     - ``AO22x1_ASAP7_75t_L``
     - ``mux``
     - 1
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - ``inv``
     - 2
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - ``buf``
     - 2
   * - tie low
     - ``TIELOx1_ASAP7_75t_L``
     - ``tie``
     - 3, one for every 13 inputs

A group has 15 spares with 35 inputs, and so three tie cells. Run r41 has
31 groups (release 1.3 had 36), with 558 spare and tie cells. Together they
take 66.4 um2, 1.07% of the 6,233.0 um2 of standard cells, and leak 0.70 uW
of the block's 1.34 mW at TT from the cell models (0.05%). The largest
distance from a placed cell to its group and the count of each kind are in
the run record. A group serves a fix of a few gates near it, and the ECO of
release 1.2 (47 flip-flops and 210 gates in one unit) would not fit in the
groups within its reach: a change of that size stays an all-layer change.

Every spare is named ``spare_g<NN>_<kind><i>`` (for example
``spare_g07_aoi0``) and its group's tie cells ``spare_g<NN>_tie<i>``, on
nets ``spare_g<NN>_low<i>``, so that an ECO script finds them by query. All
inputs are tied low through the group's tie cells, outputs are left open,
and the spare flip-flops have D, SI, SE and CLK tied low, outside the chains
and off the clock. The spare gates, buffers and tie cells are marked
do-not-touch, so that repair neither sizes nor removes them. The
flip-flops are left free, since a do-not-touch flip-flop stops the tree
builder, and repair has no reason to touch a flip-flop that drives nothing.
``make check-spare-cells`` lists the groups and measures the largest
distance from a placed cell to its nearest group.

Layer stack
-----------

``flow/platform/make_platform.py`` writes the platform into
``build/flow/platform/asap7_m7`` at build time. It copies the kit's ORFS
platform and removes the layers above M7 (V7, M8, V8, M9, and the pad cut and
pad layer that land on M9), the vias and via rules that name them, their RC
values in ``setRC.tcl`` and ``rcx_patterns.rules``, and their routing tracks.
Liberty and GDS are linked to the kit. Routing runs on M2 to M7 and clock nets
on M5 to M7.

Checks
------

``make check-floorplan`` runs ``flow/check_floorplan.py`` on the placed DEF
and the floorplan DEF. It holds them to every rule above: the utilization at
the floorplan within 5 points of 53%, the SRAM rows, pairs, orientations,
channels and keep-outs, the unit centroids, the pin edges and the supply
pins, every pin of release 1.2's frame (supply ports included) at its
place, layer and shape, the strap track shares, the eight chains with their
clocks, last flip-flops and synchronizer order, the spare flip-flops off the
chains with D, SI, SE and CLK on their group's tie net, and the routing
layers. ``make ci-flow``
adds the legality of the placement, the macros and the supply connections,
and fails on an unconstrained endpoint or a constraint that matches nothing
in either mode.
