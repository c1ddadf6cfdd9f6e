Run r18: where the hold buffers of release 1.0 come from
========================================================

Release 1.0 (the layout of runs r15 and r16) holds 4,372 hold buffers among
42,083 placed cells. This record reads that layout and its saved stages to
find why, and tries each fix on the saved tree stage before any new layout
is built. Nothing here changes the release.

What was run
------------

``checks/hold_buffers.py`` counted the final netlist. ``flow/scripts/hold_ends.tcl``
timed hold at the fast (FF) and slow (SS) corners in each mode and wrote
every end within 60 ps of failing, with the clock arrival at its launch and
capture: on the tree stage (``4_1_cts.odb``) with its hold buffers taken out
again (``FLOW_STRIP_HOLD=1``, placement parasitics), on the final database
with sign-off's own extraction (``parasitics/SS.spef`` and ``FF.spef`` of the
sign-off run), and on the final and global-route databases with the flow's
estimates. ``flow/scripts/hold_summary.py`` made the tables below from those
files, and ``flow/scripts/scan_hops.tcl`` followed each scan input to the
register it shifts from. ``flow/scripts/hold_trial.tcl`` repeated the repair
after the tree on the saved tree stage with one setting changed at a time.

Hold buffers by kind, stage and cell
------------------------------------

The stage comes from the names present in the saved databases: 96 were in
the placement's database, 3,533 more in the tree's, and 743 more after
global routing.

.. list-table::
   :header-rows: 1

   * - end served
     - placement
     - tree
     - global route
     - all
   * - SI
     - 2
     - 508
     - 173
     - 683
   * - D
     - 34
     - 249
     - 142
     - 425
   * - SRAM input
     - 58
     - 1,112
     - 251
     - 1,421
   * - logic gate
     - 2
     - 1,662
     - 126
     - 1,790
   * - output port
     - 0
     - 0
     - 49
     - 49
   * - SI and logic
     - 0
     - 2
     - 2
     - 4

No string ends at a clock gate. A "logic gate" string ends at a gate's
input. Of the 514 strings of that kind, 114 lead through that gate to an
SRAM input and 343 to a flip-flop's D pin. Most of them start at a merge
register's QN, which drives the SRAM's ``wd_in`` through an inverter.

By cell: BUFx2 2,675, BUFx4 1,601, HB1xp67 91 and HB2xp67 5, all LVT, in
364.1 um2 (5.6% of the standard-cell area). The 1,757 strings reach 1,875
ends. 758 ends have one hold buffer in front, 322 have two, 319 three, 187
four, 177 five, 74 six, 27 seven and 11 eight. The longest string ends at
``g_bank[2].u_bank.u_sram.u_ram/wd_in[6]``.

The tree's repair placed 2,298 BUFx2 and 1,235 BUFx4. Repair at global
routing placed 647 BUFx2 and 96 BUFx4, and resized 270 of the tree's BUFx2
to BUFx4. Its log shows 89 ends within the margin, which took 743 buffers::

    [INFO RSZ-0046] Found 89 endpoints with hold violations.
    ...
        final |     339 |     743 |            0 |    +0.5% |  10.034 |   0.000 | u_obs_fifo.input_data\[76\]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 743 hold buffers.

Slack before repair
-------------------

These are the ends within 10 ps of failing on the tree stage without its hold
buffers. Launch and capture are median clock arrivals in ps. For an input
port, the launch is the port's clock at the registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - kind
     - ends
     - failing
     - worst (ps)
     - median (ps)
     - launch
     - capture
   * - func, FF
     - SI
     - 465
     - 51
     - -11.9
     - +7.0
     - 150.0
     - 141.2
   * - func, FF
     - D
     - 151
     - 128
     - -15.3
     - -10.9
     - 77.2
     - 86.2
   * - func, FF
     - SRAM
     - 707
     - 616
     - -43.6
     - -17.8
     - 153.8
     - 175.6
   * - func, SS
     - SI
     - 17
     - 4
     - -5.5
     - +1.5
     - 262.4
     - 246.1
   * - func, SS
     - D
     - 128
     - 110
     - -18.2
     - -11.0
     - 131.4
     - 151.7
   * - func, SS
     - SRAM
     - 245
     - 145
     - -33.6
     - -2.3
     - 267.9
     - 336.6
   * - shift, FF
     - SI
     - 470
     - 54
     - -23.9
     - +6.9
     - 150.0
     - 141.1
   * - shift, FF
     - SRAM
     - 707
     - 616
     - -43.6
     - -17.8
     - 153.8
     - 175.6
   * - shift, SS
     - SI
     - 19
     - 6
     - -29.5
     - +1.4
     - 262.2
     - 245.5
   * - shift, SS
     - SRAM
     - 245
     - 145
     - -33.6
     - -2.3
     - 267.9
     - 336.6

Shift mode at FF also has 21 D ends between +5.2 and +10 ps. 128 of the
func D ends are the ``obs_data`` and ``obs_valid`` inputs, whose minimum
input delay is 0 at the registers' mean arrival. The SRAM clocks cause most
of the rest. A typical SRAM end at FF::

    g_bank[3].u_bank.u_sram.u_ram/wd_in[5]   slack -43.6
    launch (merge_word[5] clock) 154.8   data 198.1   capture (SRAM clock) 190.9
    required 241.7 = capture + 50 ps hold + 10 ps uncertainty - common path

Why BUFx4, and why so few delay cells
-------------------------------------

The flow's dont-use list (``*xp*_ASAP7*``, the platform's bar on the
fractional-drive cells) also bars the delay cells HB1xp67 to HB4xp67, and
the tree's and global routing's repairs set that list. The placement's
repair sets none, which is how its 96 hold buffers came out as HB1xp67 and
HB2xp67. With the delay cells barred, BUFx4 is the allowed cell with the
most delay. It is a slow buffer with the input load of BUFx2. The LVT
figures at FF, at 5 ps input slew and 1.44 fF load, are:

.. list-table::
   :header-rows: 1

   * - cell
     - area (um2)
     - delay (ps)
     - delay per area (ps/um2)
   * - BUFx2
     - 0.0729
     - 11.0
     - 150
   * - BUFx4
     - 0.1021
     - 15.5
     - 152
   * - BUFx4f
     - 0.1166
     - 10.6
     - 91
   * - HB1xp67
     - 0.0583
     - 9.8
     - 169
   * - HB2xp67
     - 0.0729
     - 15.3
     - 209
   * - HB3xp67
     - 0.0875
     - 21.5
     - 246
   * - HB4xp67
     - 0.1021
     - 28.6
     - 280

An SRAM end that lacks 43 ps took four BUFx4 or five BUFx2. Two HB4xp67
would do, in 40% less area.

SRAM clocks
-----------

The SRAMs' clock pins are taken off the tree before it is built. Each then
gets its own buffer, fed from the net that feeds the leaf buffer nearest to
its clock pin. That buffer drives the SRAM's 25 fF pin, so the SRAM clock
comes 22.5 ps after the registers that launch into it at FF, and 55.1 ps
after them at SS (medians above). An SRAM input needs 50 ps of hold, and
the constraints derate the SRAM's own delays by 10% because its view is
typical only. The registers give about 43 ps from clock to SRAM pin at FF,
so an SRAM input needs its clock about 13 ps ahead of the launch to meet a
margin of 5 ps without buffers.

An earlier SRAM clock costs setup slack on the SRAM's inputs and gives it to
the paths out of the SRAM. At SS in sign-off of run r15, the SRAM inputs had
at least +277.6 ps (``u_log.g_ram[0]``, ``ce_in``) and the paths from the
SRAM outputs at least +782.7 ps. The inputs can therefore take an SRAM clock
100 ps earlier and still keep over 150 ps.

Movement between repair and sign-off
------------------------------------

The ends that repair leaves near the margin move little. Over the ends whose
estimated slack was under 15 ps at FF (the flow's constraints, scan input
ports left out, since only the flow gives them -15 ps), the extracted slack
of sign-off differed from the estimate by:

.. list-table::
   :header-rows: 1

   * - estimate
     - ends
     - 0.5% of ends beyond
     - worst
   * - placement parasitics (the tree's repair)
     - 3,192
     - -1.6 ps
     - -3.3 ps, ``u_obs_fifo.input_data[7]/D``
   * - global-route parasitics (global routing's repair)
     - 3,156
     - -1.8 ps
     - -4.8 ps, ``u_obs_fifo.input_data[7]/D``

Over all ends under 30 ps the spread is wider (0.5% beyond -4.7 ps, worst
-10.0 ps away from the scan inputs), but those ends have room. The flow's
margin of 10 ps thus paid about 8 ps on every end it padded. Sign-off found
the worst hold at FF at +8.9 ps, within 1.1 ps of that margin. The margin
comes on top of the constraints' 10 ps hold uncertainty.

Shift hops
----------

The chains hold 8,657 flip-flops. 8,649 scan inputs shift from a register
(following buffers and inverters) and 8 from a scan input port. 820 hops
join flip-flops of different clock gates, and 1,702 join flip-flops of
different leaf nets. Synthesis infers about 620 gates, most with under 16
flip-flops, and the stitch already keeps each gate's flip-flops together
within a chain's stripe, so the hops across gates stay within 1.3 times the
number of gates.

.. list-table::
   :header-rows: 1

   * - hops at FF (func, before repair)
     - hops
     - under 10 ps
     - under 4 ps
     - failing
   * - within one clock gate
     - 7,829
     - 82
     - 9
     - 2
   * - across clock gates
     - 820
     - 383
     - 108
     - 49
   * - within one leaf net
     - 6,947
     - 0
     - 0
     - 0
   * - across leaf nets
     - 1,702
     - 465
     - 117
     - 51

Every SI end near failing is a hop across leaf nets, and most are hops
across gates. The stitch runs before the tree, when the leaf nets do not yet
exist, so a better order needs the tree. That is not done here. At a margin
of 5 ps about 150 SI ends need padding, against 471 at 10 ps.

Trials on the tree stage
------------------------

Each trial took the hold buffers out of the saved tree stage and repaired
hold again at both corners, with placement parasitics. The last line is the
worst setup slack after the repair.

.. list-table::
   :header-rows: 1

   * - trial
     - ends within the margin at FF
     - hold buffers
     - setup after
   * - a: as release 1.0 (margin 10 ps)
     - 707 SRAM, 471 SI, 151 D
     - 3,625 (2,311 BUFx2, 1,314 BUFx4)
     - +202.6 ps
   * - b: margin 5 ps
     - 676 SRAM, 154 SI, 128 D
     - 3,379
     - +104.2 ps
   * - c: margin 5 ps, delay cells
     - 676 SRAM, 154 SI, 128 D
     - 1,532 (469 HB1, 273 HB2, 281 HB3, 509 HB4)
     - +73.7 ps
   * - d: margin 5 ps, SRAM clocks 15 ps ahead
     - 12 SRAM, 153 SI, 134 D
     - 897
     - +221.0 ps
   * - e: margin 5 ps, delay cells, SRAM clocks ahead
     - 12 SRAM, 153 SI, 134 D
     - 716 (512 HB1, 87 HB2, 112 HB3, 5 HB4)
     - +217.7 ps
   * - f: margin 10 ps, delay cells, SRAM clocks ahead
     - 38 SRAM, 462 SI, 170 D
     - 939
     - +207.8 ps

Strings of delay cells on the SRAM inputs alone (trial c) take setup from
+266.9 ps to +73.7 ps, which is why the SRAM clock and the delay cells are
changed together. In trial e the SRAM clocks climbed one to three buffer
levels, to leads of 17 to 39 ps at FF. The log SRAMs ended on the first net
below their root gate. Setup slack at the SRAM inputs stayed at 277 ps or
more at SS.

Changes proposed for the next layout
------------------------------------

1. Each SRAM's clock buffer is fed from higher up its tree until the SRAM's
   clock leads the mean launch into it by 15 ps at FF. It never climbs past
   an inverter or its clock gate, and never to less than 150 ps of setup
   slack at its inputs at SS (``flow/scripts/sram_clocks.tcl``).
2. The placement's hold buffers, chosen against ideal clocks, are taken out
   before the repair after the tree.
3. Hold repair after the tree and at global routing may use the LVT delay
   cells. Setup repair and synthesis may not (``flow/scripts/hold_repair.tcl``).
4. The repair's hold margin goes from 10 ps to 5 ps. The 10 ps hold
   uncertainty and the 5% OCV stay.
5. The stitch is kept as it is.

The review of this change (rows 29 to 34 of the design review) showed that
5 ps left an observation input 0.1 ps short, and that the climbed buffers
loaded the top nets of the trees. Runs r19 and r20 (record
``runs/r20_hold_recovery.rst``) give the settings that were built.

Not checked here: pin access of the delay cells (it shows only at detailed
routing), and the global-route stage of the trials.
