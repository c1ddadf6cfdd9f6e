Runs r19 to r21: hold buffers recovered at their causes
=======================================================

Release 1.0 held 4,372 hold buffers, most of them in front of SRAM inputs
whose clock came after the registers that drive them (run r18). The RTL and
the outline are unchanged. The changes are in the flow alone: the SRAM
clocks, the delay cells, the repair margin and what the repair pads.

Run r19: the tree and global routing
------------------------------------

Run r19 started from the unchanged placement and was judged after the tree
and at global routing, one change at a time where the first try showed a
fault.

.. list-table::
   :header-rows: 1

   * - try
     - what the tree step did
     - hold buffers after the tree
     - setup after the tree (func, SS)
   * - climb with the leaf's own buffer size, beside the SRAM
     - ``g_bank[2]``, ``g_bank[3]`` and both log SRAMs climbed to the gate's
       net and led by -52 to -144 ps, since their buffer then drove a wire
       from the root
     - 2,005
     - +16.5 ps
   * - a step must raise the lead
     - four SRAMs stopped between -12 and +4 ps of lead
     - 976
     - +135.5 ps
   * - BUFx8 beside the leaf buffer, 2 ps bound on register moves
     - seven steps taken back at 2.1 to 3.2 ps, as the SRAM's load left the
       registers' net and they came earlier
     - 1,175
     - +190.0 ps
   * - bound of 5 ps
     - eight SRAMs lead by 15 to 30 ps, ``g_bank[2]`` and ``g_bank[3]`` by
       6.6 and 1.7 ps
     - 836
     - +224.8 ps
   * - hold repair pads no end that meets the margin
     - the same climb
     - 515
     - +224.7 ps

In the fourth try repair at global routing inserted 567 hold buffers for
39 ends that missed the margin::

    [INFO RSZ-0046] Found 39 endpoints with hold violations.
          5 |       2 |     114 |            0 |    +0.1% |   5.927 |   0.000 | u_config.verdict_counter\[465\]$_DFF_P_/SI
          6 |       2 |     181 |            0 |    +0.1% |   7.238 |   0.000 | g_lane\[3\].u_verdict.stage4_record\[13\]$_DFFE_PP_/SI
         17 |       6 |     555 |            0 |    +0.2% |   7.238 |   0.000 | g_lane\[3\].u_verdict.stage4_record\[13\]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 567 hold buffers.

Every end met the margin at step 6, and the repair went on padding ends that
met it, to keep slack in hand. The repair tool's option that keeps nothing
in hand there is now set for hold (``tools/``). With it, global routing
ended with 591 hold buffers, setup +272.9 ps (func) and +373.0 ps (shift)
on global-route parasitics, and no overflow (7 edges over the adjusted
capacity, all with free tracks).

Routed and timed by sign-off (``--only slack,electrical``), run r19 met
every check, but one path had almost no hold left::

    Startpoint: scan_in[6] (input port clocked by clk_core)
    Endpoint: g_bank[6].u_bank.read_word[1]$_DFFE_PP_ (SI)
    0.1159   u_log.queue[15][34]$_DFFE_PP_/CLK   (sign-off's port reference)
    0.1477   g_bank[6].u_bank.read_word[1]$_DFFE_PP_/CLK
    0.0008   slack (MET)                          shift mode, FF

Sign-off counts the scan inputs from its reference register at the
registers' mean arrival, 32 ps ahead of this flip-flop's clock. The repair
saw the path 17 ps better, as it saw the same path 24 ps better in run r15.
The flow's own constraints give the scan inputs 30 ps more hold margin
(-30 ps of minimum input delay) in place of 15 ps.

Run r20: the whole sign-off
---------------------------

Run r20 is commit 9877a61, rebuilt from synthesis (the constraints changed)
and taken through ``make signoff``. Sign-off passed 28 checks and failed
``record`` alone, since the cell area fell by more than the record's 2%::

    cell_area_um2 6148.7, recorded as 6425.5 (within 129)
    SIGNOFF FAIL hondara_mtx (not signed off): 28 passed; failed: record

Every own check passed, the hold-buffer count among them::

    hold_buffers PASS 575 hold buffers (limit 2000): 292 SI, 150 D, 104 SRAM, 29 logic

Run r21 is ``make signoff`` on a clean checkout of commit 171177a (run r20's
build and the review rows) with an empty build folder and an empty ``HOME``.
It rebuilt every stage and gave the same figures, the same single failure of
``record`` and the same own-check lines. ``signoff --record`` on that build
then wrote ``runs/signoff.csv``, with every other check passing again::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hondara_mtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r15, r16)
     - r20, r21
   * - hold buffers (own check)
     - 4,372: 683 SI, 425 D, 1,421 SRAM, 1,790 logic, 49 port, 4 mixed
     - 575: 292 SI, 150 D, 104 SRAM, 29 logic
   * - hold buffers by cell
     - 2,675 BUFx2, 1,601 BUFx4, 91 HB1xp67, 5 HB2xp67
     - 272 HB1xp67, 127 HB2xp67, 121 HB3xp67, 5 HB4xp67, 25 BUFx2, 24
       BUFx4, 1 BUFx3
   * - hold buffers in series, at most
     - 8
     - 3
   * - hold buffers' area
     - 364.1 um2
     - 40.6 um2
   * - placed standard cells
     - 42,083
     - 38,349
   * - standard-cell area (LEF sizes)
     - 6,463.6 um2
     - 6,148.7 um2
   * - standard-cell power, load (typical, own check)
     - 10.084 mW, leakage 58.0 uW
     - 9.792 mW, leakage 53.4 uW
   * - standard-cell power, idle
     - 0.398 mW (3.9%), leakage 67.7 uW
     - 0.390 mW (4.0%), leakage 61.8 uW
   * - power on the workload (sign-off)
     - 62.3 mW
     - 62.1 mW
   * - setup at SS, func and shift
     - +275.3 ps, +377.1 ps
     - +289.1 ps, +397.2 ps
   * - hold at FF, func and shift
     - +8.9 ps, +8.9 ps
     - +5.0 ps, +5.0 ps
   * - hold at SS, func and shift
     - +22.8 ps, +26.2 ps
     - +11.7 ps, +15.3 ps
   * - static drop VDD, VSS
     - 1.79%, 1.90%
     - 1.79%, 1.90%
   * - ``clk_core`` skew and latency (own check, slow)
     - 108.3 ps, up to 306.3 ps
     - 115.7 ps, up to 236.7 ps
   * - SLVT share
     - 0.5%
     - 0.7%
   * - routed wire (sign-off)
     - 284,400 um
     - 279,890 um
   * - global route, detailed route
     - no overflow, 0 violations
     - no overflow, 0 violations

Release 1.0's idle leakage comes from the reports that its idle-power check
left, read again; the check prints leakage from this run on. Hold at FF came
down with the margin, from 10 ps to 7 ps, as planned. The worst hold at FF is
now ``u_timebase.cycle_count[6]`` to ``g_lane[3].u_verdict.mismatch_data[6]``
(+5.0 ps), and at SS ``obs_valid`` to ``u_obs_fifo.input_valid`` (+11.7 ps).

Still open
----------

- 292 of the 575 hold buffers sit on shift hops, most of them between
  flip-flops of different clock gates. The stitch runs before the tree; an
  order that follows the tree's arrivals was not tried.
- ``g_bank[2]`` and ``g_bank[3]`` lead by 6.6 and 1.7 ps rather than 15 ps,
  since the next level of their tree lies far from them. Their inputs take
  part of the 104 SRAM hold buffers.
- The delay cells' pin access was checked by detailed routing alone (0
  violations); the sign-off's DRC samples windows of the die.
