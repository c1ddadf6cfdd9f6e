Runs r41 to r44: release 1.5
============================

Release 1.5 is laid out again from synthesis of release 1.4's folded
sources, in release 1.3's frame, with the three layout changes of runs r38
to r40 (``runs/r38_release_1_5_trials.rst``). Run r40's routed layout held
FF hold at +2.0 ps in the flow's own report. This record covers the
diagnosis of that figure, the hold round that followed (run r41), the
measurements that the release asks for, and the sign-off runs.

Hold at FF on run r40
---------------------

The flow's final report times both corners in one session. Its +2.0 ps on
the D input of ``u_generator.stim_valid``, the register behind
``stim_ready``, does not hold with the fast corner loaded alone, where the
same path has +11.7 ps and ``u_log.log_valid`` +14.7 ps. With both corners
loaded the required time is the same (148.1 ps), but the data arrives at
150.1 ps instead of 159.9 ps, because the input's launch, which follows the
tree's latency, comes out earlier. The sign-off times one corner at a time, and its slack groups on
run r40 read::

    figures: period_ns=1.25 setup_slack_ns=0.27077 hold_slack_ns=0.002755
      2.8  u_timebase.cycle_count[2]$_DFF_P_ -> g_lane[1].u_verdict.mismatch_data[2]$_DFFE_PP_
      3.0  u_obs_fifo.core_request$_DFF_P_ -> u_generator.issue_data[28]$_DFFE_PP_
      3.0  u_timebase.cycle_count[2]$_DFF_P_ -> g_lane[2].u_verdict.mismatch_data[2]$_DFFE_PP_
      3.7  u_timebase.cycle_count[2]$_DFF_P_ -> g_lane[3].u_verdict.mismatch_data[2]$_DFFE_PP_
      5.5  u_timebase.cycle_count[1]$_DFF_P_ -> g_lane[1].u_verdict.mismatch_data[1]$_DFFE_PP_

So the real worst was +2.8 ps, and on another class. The worst 50 ends of
each clock at FF, on the flow's extraction of run r40 (``make
layout-figures``, ``flow/scripts/hold_classes.tcl``), fall into these
classes:

.. list-table::
   :header-rows: 1

   * - class
     - ends in run r40
     - ends in run r41
   * - D input between clock-gate subtrees
     - 10
     - 8
   * - SI, shift hop between clock-gate subtrees
     - 42
     - 43
   * - SI, shift hop between leaves of one gate
     - 0
     - 1
   * - SI at a synchronizer stage
     - 2
     - 2
   * - observation input port
     - 46
     - 46

The four worst are time stamps. ``u_timebase.cycle_count`` runs on the free
clock (arrival 108 ps at FF) and reaches ``mismatch_data`` of the verdicts,
which sit below ``u_gate_check`` (arrival 147 ps), through one inverter, so
39 ps of skew against about 55 ps of path. Next come shift hops between gate
subtrees. Global routing's repair had them above its 7 ps margin, and they
fell between its estimate and the extraction. Neither class has a cheap fix
at its cause: the time base must stay on the free clock, and the shift hops
already follow the tree order.

Run r41: the hold round
-----------------------

A new stage between routing and the final stage (``make eco``,
``flow/scripts/hold_eco.tcl``) times hold at FF alone on the extracted
routing, as the sign-off does, and puts one HB1xp67 in front of every end
below 7 ps. The flow's extraction read the worst ends about 2 ps above the
sign-off's (4.7 against 2.8 ps, 5.2 against 3.0 ps), so 7 ps keeps them
above 3.7 ps. On run r40 it found five::

    ends below 7.0 ps at FF before the round: 5
    g_lane[2].u_verdict.mismatch_data[2]$_DFFE_PP_/D	4.5 ps	hold4858
    g_lane[1].u_verdict.mismatch_data[2]$_DFFE_PP_/D	4.7 ps	hold4859
    u_generator.issue_data[28]$_DFFE_PP_/SI	5.2 ps	hold4860
    g_lane[3].u_verdict.mismatch_data[2]$_DFFE_PP_/D	5.6 ps	hold4861
    u_generator.g_agent[4].u_agent.proposal_index[0]$_DFFE_PP_/SI	6.7 ps	hold4862
    delay cells added: 5 (HB1xp67_ASAP7_75t_L)

The round took 10 s, its detailed routing left no violation, and the final
stage then took 72 s. The sign-off's slack groups read::

    figures: period_ns=1.25 setup_slack_ns=0.27077 hold_slack_ns=0.005503

The worst FF end is now ``g_lane[0].u_verdict.mismatch_data[2]`` (+5.5 ps),
which the round had at 7.4 ps.

Chain heads
-----------

``flow/scripts/chain_heads.tcl`` follows each scan input through its
buffers to the first flip-flop, on the routed database, and times that hop
in shift mode at FF alone. Release 1.3's figures come from the same script
on the routed database of run r36's rebuild of release 1.3.

.. list-table::
   :header-rows: 1

   * - chain
     - head distance, 1.3 to 1.5 (um)
     - head wire, 1.3 to 1.5 (um)
     - inverters on the way, 1.3 to 1.5
     - shift hold at FF on the hop, 1.3 to 1.5 (ps)
   * - 0
     - 134.6 to 114.2
     - 157.7 to 117.6
     - 0 to 0
     - 43.7 to 58.6
   * - 1
     - 176.3 to 106.5
     - 177.7 to 108.5
     - 0 to 0
     - 40.6 to 51.4
   * - 2
     - 113.1 to 79.7
     - 115.5 to 80.5
     - 0 to 0
     - 48.0 to 56.7
   * - 3
     - 71.2 to 102.5
     - 85.2 to 105.4
     - 0 to 0
     - 47.0 to 48.5
   * - 4
     - 119.5 to 63.0
     - 134.9 to 64.0
     - 0 to 0
     - 49.5 to 50.9
   * - 5
     - 64.0 to 5.7
     - 121.2 to 6.2
     - 0 to 0
     - 25.7 to 50.6
   * - 6
     - 41.4 to 218.8
     - 286.5 to 220.6
     - 2 to 0
     - 37.4 to 49.5
   * - 7
     - 81.1 to 92.3
     - 116.8 to 96.4
     - 0 to 0
     - 43.1 to 40.0
   * - sum
     - 801.2 to 782.7
     - 1,195.5 to 799.2
     - 2 to 0
     - worst 25.7 to 40.0

Head wire falls by a third and no head keeps an inverter pair. The sum of
distances barely moves: the scan inputs sit within 0.7 um of each other on
the south edge, so the assignment cannot bring a far segment nearer, and the
tree order starts chain 6's segment in the east (218.8 um from its pin,
where release 1.3's head was 41.4 um away). Every head hop has at least
40 ps of shift hold at FF, padded by two or three delay cells from the
30 ps extra margin on the scan inputs.

Spares and SRAM clocks
----------------------

``flow/scripts/spare_cost.tcl`` sums the spares' cell area and their
leakage at TT from the cell models:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run r36's rebuild)
     - release 1.5 (run r41)
   * - groups, spares, tie cells
     - 36, 396, 72
     - 31, 465, 93
   * - area
     - 58.3 um2, 0.94% of cells
     - 66.4 um2, 1.07% of cells
   * - leakage at TT
     - 0.67 uW, 0.05%
     - 0.70 uW, 0.05%
   * - largest distance of a cell to its group (own check)
     - 19.2 um
     - 19.9 um

Every bank now leads its launch by at least 15 ps at FF (16.3 to 34.0 ps;
``g_bank[2]`` and ``[3]`` 25.8 and 28.8 ps, against 8.2 and 3.2 ps). The log
SRAMs stay at 7.4 and 9.6 ps, since each of their steps moves a register
clock by 7.5 ps or more against the 5 ps bound. Hold buffers on SRAM inputs
fell from 114 to 19.

Sign-off
--------

Run r42 is ``signoff run --record`` on run r41's layout in the working tree
(with the own checks and a separate bench build on the machine): SIGNOFF
PASS with 29 checks (antenna, rebuilt, levels, faults and record not
applicable), 28 min 17 s::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed, 1690 s
    SIGNOFF PASS hondara_mtx: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the same layout all passed (``build/checks/results.txt``)::

    idle_power PASS idle 0.376 mW is 3.8% of 9.856 mW under load (limit 15%, typical corner, SPEF); the drain into idle takes 2.393 mW (24.3%)
    clock_tree PASS utilization 57.4% (limit 60.3%); clk_core skew 57/82 ps (limit 125), latency 182/246 ps (limit 625); clk_trace skew 10/15 ps (limit 167), latency 101/139 ps (limit 833); typical/slow, SPEF
    hold_buffers PASS 269 hold buffers (limit 350): 62 SI (40 between gate subtrees, limit 49), 178 D, 19 SRAM, 10 logic
    spare_cells PASS 465 spares in 31 groups (62 flop, 31 and, 31 or, 31 ao, 31 oa, 31 aoi, 62 inv, 62 buf, 31 nand, 31 nor, 31 xor, 31 mux); largest distance 19.9 um (limit 25)

A first ``make signoff`` on a clean checkout of ac75cef rebuilt the layout
with its final DEF and netlist byte-equal to run r41's, and its sign-off had
passed 20 groups when it was stopped: the bench change below had to be in
the signed-off commit.

The ``config`` run of the bench checked the rule of W 8 at its end against
round trips measured while W was 40, and failed at seed 7 in the team's
four-state simulator (49.8 cycles, needing 115.6 of 112) while the block
kept to the window in force. It now checks W 40 before the write of W 8 and
clears the figure at the write (Hondara-MTX verification, Window rule).
Seeds 1 to 7 of ``config`` then passed there (a local run, two threads).

Run r43 is ``make signoff`` on a clean checkout of 95171f0, with empty build
and home folders and nothing else running. It ended with exit 0 in
73 min 31 s::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hondara_mtx: 30 passed; not applicable: antenna, rebuilt, levels, faults
    view_lef PASS 196.56 x 125.28 um, 349 pins, 104 supply strap ends, obstructions cover 7 layers; M6 288 of 1958 tracks open (288 free in the layout), M7 1140 of 3071 tracks open (1140 free in the layout)
    view_liberty PASS FF within 0.2 ps, SS within 0.4 ps, TT within 0.3 ps (limit 2 ps; 4 inputs, 5 outputs, 2 clocks)

Its final DEF and netlist are byte-equal to run r41's (the GDS differs in
its header's dates), every figure equals run r42's, and every own check
passed with r42's figures. The idle-power check's simulator build took
33 minutes alone on three threads, against 14 in run r31, because of the
larger bench; its step limit is 43 minutes.

Run r44 is ``signoff run --release`` in the same clone, on the build of run
r43: SIGNOFF PASS with 30 checks in 19 min 4 s::

    SIGNOFF PASS hondara_mtx: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``bash .ci/run``) then passed 7 of 7 steps on a clean clone of commit
ef10108 with an empty home folder in 10 min 49 s, with nothing else
running: the sign-off's lock, design, bench, coverage and mutant groups in
280 s, the flow through placement in 85 s, the early sign-off in 253 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run r32)
     - release 1.4 (run r36)
     - release 1.5 (run r42)
   * - setup at SS, func and shift
     - +265.7, +437.1 ps
     - +266.4, +437.1 ps
     - +270.8, +400.2 ps
   * - hold at FF and SS, worst of both modes
     - +3.7, +17.9 ps
     - +3.7, +17.9 ps
     - +5.5, +11.4 ps
   * - hold buffers (SI, D, SRAM, logic)
     - 317 (32, 141, 114, 30)
     - 317
     - 269 (62, 178, 19, 10)
   * - SI hold buffers between gate subtrees
     - 22
     - 22
     - 40
   * - static drop, VDD and VSS
     - 1.80%, 1.90%
     - 1.80%, 1.90%
     - 1.79%, 1.90%
   * - idle against full load
     - 3.7% (0.375 of 10.028 mW)
     - 3.7%
     - 3.8% (0.376 of 9.856 mW)
   * - ``clk_core`` skew at SS, registers (own check)
     - 80 ps (run r31)
     - as release 1.3
     - 82 ps
   * - synthesized and placed cells
     - 33,926, 38,668
     - 33,926, 38,668
     - 34,429, 39,310
   * - standard-cell area, utilization routed
     - 6,212.3 um2, 57.3%
     - 6,212.3 um2
     - 6,233.0 um2, 57.4%
   * - wire length
     - 291,431 um
     - 291,431 um
     - 288,283 um
   * - SLVT share
     - 0.7%
     - 0.7%
     - 0.3%
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

Hold at SS falls from +17.9 to +11.4 ps on the path from ``stim_ready`` to
``u_generator.stim_valid``, which is no target but is the smallest margin
at SS. Setup in shift mode falls from +437.1 to +400.2 ps, on the FIFO's
read pointer.

What failed or went unchecked
-----------------------------

- The flow's own final report still times both corners in one session, so
  its FF figure for the port registers (+2.0 ps) is not what the sign-off
  sees. The report script was left as it is, and the records quote the
  sign-off.
- The hold round judges func mode alone. The sign-off's shift-mode worst
  ends were the same registers in this run, which is not a rule.
- More SI hold buffers sit between gate subtrees than in release 1.3 (40
  against 22, limit 49), since the chains' cuts moved.
