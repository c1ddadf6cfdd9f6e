Runs r29 to r33: release 1.3
============================

Release 1.3 folds release 1.2's saturating counters into the sources and is
laid out again from synthesis, with the scan chains re-stitched in
clock-tree order after the tree, 36 groups of spare cells, and the signal
pins placed from release 1.2's frame.

Run r29: the first layout
-------------------------

The first trial of the re-stitch walked the tree depth first and took each
net's items nearest first. After the tree, 47 scan inputs fell short of the
7 ps hold margin before repair, the worst at -40.3 ps, and global routing
ended with 358 hold buffers, 56 of them on shift hops between clock-gate
subtrees::

    hold_buffers FAIL 358 hold buffers (limit 350): 61 SI (56 between gate subtrees, limit 49), 143 D, 114 SRAM, 40 logic

The nominal skew of those hops was within 10 ps, and the loss came from the
derate on the clock paths that the two flip-flops do not share, and from
hops whose capture clock was the later one. Taking each net's items latest
clock first made every such hop launch on the later clock. Run r29, with
that order, had 16 scan inputs short before repair, the worst at -10.4 ps,
and routed with::

    hold_buffers PASS 317 hold buffers (limit 350): 32 SI (22 between gate subtrees, limit 49), 141 D, 114 SRAM, 30 logic
    [INFO FLW-0977] shift hops 8696: 652 between clock-gate subtrees, 816 between leaf nets, 11 between root gates
    [INFO DRT-0199]   Number of violations = 0.

The trials also met three faults of the flow, each mended before run r29:
the SRAM clock step stopped on the spare flip-flops' missing clock arrivals,
the chain heads were not found behind the ports' delay cells and inverter
pairs, and the floorplan stage left the later stages' stamps in place after
removing their results. The sign-off of run r29 passed every check but
``record``, whose wire length (291,431 um against release 1.2's 279,890 um
in the record) and excepted endpoints (2,474 against 2,476) had moved::

    SIGNOFF FAIL hondara_mtx (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The [frozen] check of the same run held the pins to release 1.2's frame. On
the folded RTL laid out with release 1.1's flow, before the pins came from
the frame, it failed as it must::

    fail pins: 346 changes: clk_trace (was M4 0.0 65.376 0.084 65.4, is M4 0.0 66.336 0.084 66.36), ...

Run r30: the review's fixes
---------------------------

The review of the change (Hondara-MTX design review, rows 39 to 47) found
faults in CI's flow gate and floorplan check, which both failed on the spare
flip-flops, in the integration notes, and in the plan, and proposed keeping
the spare groups off the SRAMs' halos and the root gates and cleaning the
chains' heads. A layout with those two changes had 31 spare groups and a new
placement, and routed with hold at FF 1.5 ps short on a shift hop and 367
hold buffers (190 on D inputs, against 141)::

    setup wns 262.6 tns 0.0 hold wns 8.6 slow -1.5 fast
    hold_buffers FAIL 367 hold buffers (limit 350): 38 SI (17 between gate subtrees, limit 49), 190 D, 105 SRAM, 34 logic

The two changes went back, and the flow of the release rebuilds run r29's
layout: with the committed scripts the clock-tree database came out
byte-equal to run r29's, so global routing and the later stages were up to
date.

Run r31: own checks and the record
----------------------------------

Every own check passed on the release layout, alone on the machine, with
these times, from which the checks' limits are now set::

    scan_shift PASS 8 chains of 1075/1075/1075/1075/1075/1075/1074/1180 flops shift 64 bits       5 s
    reset_xprop PASS netlist and rtl: no X on 11 control outputs over 500 core cycles after reset  2 s
    idle_power PASS idle 0.375 mW is 3.7% of 10.028 mW under load (limit 15%, typical corner, SPEF)  1,410 s
    clock_tree PASS ... clk_core skew 54/80 ps (limit 125), latency 176/237 ps (limit 625) ...      6 s
    spare_cells PASS 396 spares in 36 groups ...; largest distance 19.2 um (limit 25)               4 s
    view_lef PASS ... M6 267 of 1958 tracks open ..., M7 1086 of 3071 tracks open ...              41 s

``make checks-selftest`` failed every check on its bad input, among them the
hold-buffer check at 351 buffers and at 50 on hops between subtrees, and the
spare check on the release layout with one group removed (41.1 um).
``signoff run --record`` then wrote the record of this layout.

Runs r32 and r33: the clean checkout and the release run
--------------------------------------------------------

Run r32 is ``make signoff`` on a clean clone of commit 6d91fb5, with an
empty build folder, an empty home folder and nothing else running on the
machine. It rebuilt every stage, wrote a final DEF and netlist byte-equal
to those of run r29, and ended with exit 0 after 48 minutes 19 seconds::

    SIGNOFF PASS hondara_mtx: 30 passed; not applicable: antenna, rebuilt, levels, faults
    idle_power PASS idle 0.375 mW is 3.7% of 10.028 mW under load (limit 15%, typical corner, SPEF); ...
    hold_buffers PASS 317 hold buffers (limit 350): 32 SI (22 between gate subtrees, limit 49), 141 D, 114 SRAM, 30 logic
    view_liberty PASS FF within 0.3 ps, SS within 0.5 ps, TT within 0.3 ps (limit 2 ps; ...)

Every own check and both view checks passed, ``record`` among the sign-off
checks. Run r33 is ``signoff run --release`` in the same clone on the build
of run r32::

    SIGNOFF PASS hondara_mtx: 30 passed; not applicable: antenna, rebuilt, levels, faults

``bash .ci/run`` passed its seven steps in a fresh clone of commit 8da3393
with an empty home folder and four threads, in 13 minutes 31 seconds,
beside the record run of r31.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run r27)
     - release 1.3 (run r29)
   * - placed cells, spares and ties
     - 38,606, none
     - 38,668, 396 and 72
   * - standard-cell area
     - 6,193.8 um2
     - 6,212.3 um2
   * - hold buffers: SI, D, SRAM, logic
     - 575: 292, 150, 104, 29
     - 317: 32, 141, 114, 30
   * - wire length
     - 283,656 um
     - 291,431 um
   * - setup at SS, func and shift
     - +245.3, +397.2 ps
     - +265.7, +437.1 ps
   * - hold at FF and SS
     - +5.3, +11.7 ps
     - +3.7, +17.9 ps
   * - clk_core skew at SS (own check)
     - 115.7 ps
     - 80 ps
   * - SRAM clock lead, ``g_bank[2]`` and ``g_bank[3]``
     - 6.6, 1.7 ps
     - 8.2, 3.2 ps
   * - idle against load power (own check)
     - 0.390 of 9.855 mW, 4.0%
     - 0.375 of 10.028 mW, 3.7%
   * - static drop, VDD and VSS
     - 1.79%, 1.90%
     - 1.80%, 1.90%
   * - M7 and M6 tracks open in the abstract
     - 1,138 of 3,071, 299 of 1,958
     - 1,086 of 3,071, 267 of 1,958

Hold at FF is 1.6 ps closer than in release 1.2 and the wiring 2.7% longer,
part of it on the scan nets of the tree order: the shift hops span 23,391
um from cell to cell, against 20,505 um in the placement's order of release
1.1's flow on the same RTL.
