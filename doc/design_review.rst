Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, each looking for one kind of failure: ordinary
operation, limits with errors and mode changes, and budgets. A second read of
the plan and requirements followed. Every finding below was worked through
the plan step by step and holds for it. The fix is in the specification
(Hondara-MTX interface, Hondara-MTX specification). The last column names the
test or run that shows the fix; the bench runs are described in the
verification plan (Hondara-MTX verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A retag to word X at t and a load to X at t+2: the load samples the
       SRAM before the retag's write at t+3 and merges after the retag has
       left the pipeline, so it sees the old tag. A second retag at t+2
       writes back the stale word and loses the first.
     - serious
     - Post-write register at t+4; the merge forwards from the write stage
       and then the post-write register.
     - bank pipeline model; bench run ``forwarding``; reference model test of
       distances 1 to 4
   * - 2
     - A window write acts at dispatch while older records are still in
       flight, so they are judged with the new window and a counter read
       misses them.
     - serious
     - A configuration record travels down a lane as an empty slot and acts
       when it leaves the verdict stage; reads sample two cycles later.
     - bench run ``config``; reference model test of a window write in flight
   * - 3
     - The shadow is updated when a retag's completion is checked, so a load
       that ran after the retag but completed first is logged as a missed
       fault.
     - serious
     - The generator writes each update into the shadow at issue, through
       the crossbar's update port ahead of the lanes; a flag marks a second
       update inside an open window.
     - message model; bench run ``races`` with reordering and no injected
       error
   * - 4
     - Four lanes make up to four mismatches a cycle, while two single-port
       log SRAMs take at most one write a cycle while draining.
     - serious
     - Mismatch queue of 16 places, drops counted; ring entries alternate
       between the SRAMs, writes ahead of drain reads.
     - bench run ``logfull``: logged plus dropped equals mismatches
   * - 5
     - Four mismatches of one group reach ``log_data`` at cycles 9 to 12 on
       a nine-stage chain.
     - serious
     - Pop folded into dispatch, log select into the verdict stage, ring
       bypass while empty; the k-th mismatch is out in cycle 6+k.
     - latency assertion in the bench, runs ``logfull`` and ``races``
   * - 6
     - 8-bit stamps wrap, so a load with the prior tag 257 ticks after a
       retag is judged inside the window and a missed fault is hidden.
     - serious
     - Scrub in free slots, urgent when behind; 7-bit tick plus flag; W at
       most 48.
     - bench run ``wrap``; bank pipeline model with the scrub
   * - 7
     - Root gate enables that follow only the run bit and work in flight
       freeze a held beat, skip a reset and stop the sweep.
     - serious
     - Every enable includes the domain's reset and its own pending work.
     - bench run ``pause``; four-state reset simulation
   * - 8
     - Core reset alone accepts beats while the core is in reset; trace
       reset alone lets the core pop a slot twice.
     - serious
     - FIFO reset by request and acknowledge; a trace reset drains written
       beats before the pointers clear.
     - bench runs ``reset_core``, ``reset_trace``, ``reset_both``
   * - 9
     - ``log_ready`` low for 1,000 cycles with a configuration read waiting
       holds dispatch, records age and a race is logged as a missed fault.
     - serious
     - The tick stops while dispatch is held with records waiting.
     - bench run ``stall``
   * - 10
     - Fed only at the north and south strap ends, 20% of M7 drops about 4%
       across the bank rows.
     - serious
     - Supply pins at the M7 strap ends only; heavier M5 straps over the banks
       and band.
     - sign-off ``ir``; the track-share script
   * - 11
     - The peak figure cannot pass 3,032 checks per 1,000 cycles over a
       window, because the trace stream brings three records a core cycle.
     - minor
     - Peak counts only cycles in which the lanes hold a full group
       (PEAK_CHECKS, PEAK_CYCLES); the sustained figure is recorded against
       the trace limit of 3,000.
     - bench run ``workload``
   * - 12
     - Four banks in 104 um leave 18.6 um per channel, less than the kit's
       10 um halo on both sides.
     - minor
     - Halos of at most 2 um on pin sides.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - Two retags of one granule (3 to 5, then to 9) that the fabric applies
       in the other order leave memory at 5 while the shadow holds 9; after
       the scrub closes the window every access is misjudged.
     - serious
     - An entry whose tag is uncertain (F set and R differing from C) stays
       uncertain past its window and the scrub leaves it alone; the next
       update issued after the window opens a window with F set and R equal
       to C, which the scrub then closes.
     - reference model test; message model; bench run ``races``
   * - 14
     - A window of one round trip closes before a load that raced a retag
       returns; a beat held by ``stim_ready`` ages its update.
     - serious
     - (W - 1) times PRESCALE must be at least two round trips plus 16
       cycles; the tick stops while ``stim_valid`` waits for ``stim_ready``.
     - reference model test; bench runs ``backpressure`` and ``pause``
       (a tick held by ``stim_ready``)
   * - 15
     - Pausing the generator while its update waits for a bank grant stops
       its clock with the request high; the bank repeats the update and
       dispatch stalls for good.
     - serious
     - The generator's gate enable includes every held proposal, beat and
       update request.
     - bench run ``pause``
   * - 16
     - After a core reset alone the shadow is cleared while the fabric keeps
       its tags and pending completions, so old completions are misjudged.
     - serious
     - Completions are discarded and counted until the block is armed by the
       write that sets ``run``; the host drains the fabric and sets its tags
       to 0 first.
     - reference model test; bench run ``reset_core``
   * - 17
     - The scrub stops after a clean pass although an update arrived behind
       its pointer during that pass, so the window reopens every 128 ticks.
     - serious
     - An update during a pass forces another full pass.
     - reference model test; bank pipeline model; bench run ``wrap``
   * - 18
     - A second update with the same tag inside an open window makes R equal
       to C, so the window reads as closed and a legal race is logged as a
       false fault.
     - serious
     - A window is open while its age is below W and either R differs from C
       or F is set.
     - reference model test; verdict vectors

Protocol models
---------------

The two protocol models (see Hondara-MTX protocol models) found three more
faults in the specification as first written. Each changed the
specification, and each counterexample is a test.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - An update to the tag that the entry already holds (0 to 0) opens no
       window, so a second update (to 1) in the same tick is not marked
       uncertain; the fabric applies 1 and then 0, and a later load with tag
       0 is logged as a missed fault.
     - serious
     - Such an update sets F, so its window is open and a second update
       inside it marks the entry uncertain.
     - message model; reference model test ``test_same_tag_update_reordered``;
       verdict vectors
   * - 20
     - A scrub visit granted just before the end of a pass merges after the
       pass has been judged clean; the scrub stops with that entry's window
       open, and the window reopens when the age wraps.
     - serious
     - A visit that finds an open entry starts the scrub again; the due count
       starts at 0.
     - bank pipeline model (one row of two entries, two rows of one entry)
   * - 21
     - With stamps in whole ticks, a retag issued in the last cycle of a tick
       and a load that raced it are judged at an age of W, one tick short.
     - minor
     - The window rule counts W - 1 ticks.
     - reference model test of a window that closes before a raced load
       returns

Decoder clock gate
------------------

The root gate added for the configuration decoder, with the idle state that
it serves, was given with the requirements to one reader who had no part in
it. The reader found the decoder's enable complete, and the reset, scan and
answer handshakes, the enable's timing to a gate at the clock root and the
tree's balance sound. The faults below were worked through the plan and hold
for it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - Idle power measured from the pause takes in the drain: the check path
       ran 548 of 2,000 cycles of the window and the figure read 14.5% to
       26%, while inside the idle state it is near 6%.
     - serious
     - The interface defines the idle state and the cycles from the pause to
       it; the idle window lies inside that state, the load window covers
       the sustained workload, and the drain is reported beside them.
     - own check ``idle_power``; bench run ``workload``
   * - 23
     - After a pause, a run of configuration reads holds dispatch for 7 of
       every 8 cycles; the tick stands still, the last window closes 700
       cycles later than the idle bound allowed.
     - minor
     - The scrub's row of the idle bound counts only cycles in which the tick
       runs.
     - bench run ``pause``
   * - 24
     - The check-path enable as first written left out dispatch's
       configuration flag and the verdict registers: a lone STATUS read
       would hold every later configuration record, and a discarded beat
       would count again in every cycle.
     - minor
     - The specification lists every term of the enable, as the RTL has
       them.
     - bench run ``pause`` (one event alone, then quiet cycles, then a
       read), runs ``reset_core`` and ``reset_both`` (discarded completions)
   * - 25
     - The generator enable as first written left out the seed load: SEED
       written while paused would leave the agents on the old seed.
     - minor
     - The seed load and the pool reload are listed in the enable.
     - bench run ``config``
   * - 26
     - The observation input register loads on every trace edge while
       ``obs_ready`` is high, idle or not, for about 1.3% of full-load power.
     - minor
     - It loads only on an accepted beat.
     - own check ``idle_power``
   * - 27
     - With every pool pointer in one bank and an update weight near 16, the
       generator's updates and their writes fill every slot of that bank.
       A lane record for it with records behind it waits with the tick
       stopped, and a pause behind it cannot act, until ``stim_ready``
       falls.
     - minor
     - None in the design: the generator cannot send updates faster, and the
       wait ends when the fabric backs up. The interface states the outcome,
       and that a record alone gets through on the scrub's urgent visits.
     - bench run ``backpressure``
   * - 28
     - A scrub that stops with an entry open would keep no gate open but
       would let that window reopen when its age wraps; a found term that
       took in uncertain entries would keep the check path clocked for good.
     - minor
     - The found term excludes uncertain entries; the idle state requires
       the scrub stopped.
     - bench runs ``wrap`` and ``workload`` (STATUS after the idle window)

SRAM clocks and hold repair
---------------------------

The change that feeds each SRAM's clock from higher up its tree, with delay
cells for hold repair and a smaller repair margin, was given with the
requirements to one reader who had no part in it, before the layout was
built. The reader found the SRAM pins, the read paths out of the SRAMs, the
clock-gate enables and the idle state sound: every SRAM stays behind its
root gate, and the read register still captures one cycle after the
request. The faults below were worked through the change and hold for it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - A margin of 5 ps: ``u_obs_fifo.input_data[7]/D`` lost 5.1 ps from
       global routing's estimate to sign-off's extraction, so an end padded
       to 5 ps would fail by 0.1 ps. Ends further from failing lost more,
       up to 6.9 ps within 20 ps.
     - serious
     - The margin is 7 ps, above the worst loss of every end within 20 ps of
       failing. The 10 ps hold uncertainty stays.
     - sign-off ``slack``, hold at FF and SS in both modes (run r20)
   * - 30
     - The climbed buffer stood beside its SRAM and hung on the top nets of
       the check and log trees with up to 148 um of wire, which moved 3,890
       core clock pins by 15 ps or more and the registers' mean by 11 ps,
       and narrowed the port skew and the integration figures.
     - serious
     - The SRAM's buffer (a BUFx8) stands beside the tree buffer that it
       climbs past, so the upper net gains one pin. A step that moves any
       register clock by more than 5 ps, or does not raise the lead, is taken
       back. A bound of 2 ps blocked the steps in which registers came
       earlier by 2 to 3 ps as the SRAM's load left their net.
     - the tree step's log (FLW-0956 and FLW-0957); own check
       ``clock_tree``; sign-off ``clocks`` and port budgets (run r20)
   * - 31
     - The constraints were read again before the climb, so the repair timed
       the ports from a reference register chosen on a tree that the climb
       then changed.
     - minor
     - The climb runs first, then the constraints are read again.
     - sign-off ``slack`` on the ports (run r20)
   * - 32
     - Later climbs changed the leads of SRAMs that had already climbed, and
       the log gave stale figures (``g_bank[0]`` at 10.9 ps, logged as 16.0
       ps).
     - minor
     - The climb repeats until no SRAM moves, and the leads are logged once
       every SRAM has finished.
     - the tree step's log (FLW-0956)
   * - 33
     - The trial figure of 480 hold buffers came from a margin of 4 ps, and
       no trial ran the flow's own repair, detailed placement or global
       routing.
     - minor
     - Figures are quoted from the full layout run.
     - runs r19 and r20
   * - 34
     - The floorplan plan and the integration notes gave the old margin, the
       SRAM clock's place in the tree, the insertion delays, and a view
       tolerance derived from the 10 ps margin.
     - minor
     - Both documents are updated from run r20.
     - own checks ``view_lef`` and ``view_liberty`` (run r20)

Saturating counters (release 1.2)
---------------------------------

The change of function in release 1.2 and the way it is made, as an ECO on
release 1.1's routed database, were given with the requirements to one
reader who had no part in them, before the first recorded layout run. The
reader proved the ECO's flag, step-gate and read-merge equations equal to
the patched decoder with all its registers paired (1,275 of 1,275 points,
including reset, a write and the stopped pair) and found the clock gate's
enable, the idle state, the read value nets, the register names, setup at
SS on the decoder's paths and hold on the new scan hops sound. The faults
below were worked through the change and hold for it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - PEAK_CHECKS written to 0xFFFC and PEAK_CYCLES to 0x3FFF, then one
       full group: PEAK_CHECKS carries, both flags set, and a decoder that
       reads a flagged counter as 0xFFFF returns 0xFFFF for both, so the
       ratio reads 1.0 where the specification gives 0xFFFF and 0x4000.
     - serious
     - Each counter of the pair gets a second flag that records its own
       carry; a read returns 0xFFFF only for the one that carried. The two
       stop flags still mark the stop in SATURATED_2.
     - bench ``saturate``; model tests ``test_peak_pair_*``; sign-off
       ``equiv`` and ``rtl`` on the ECO (run r26)
   * - 36
     - The goal of at most twice the cells that synthesis adds for the
       change moves with the synthesis: three revisions of the decoder gave
       +214, +108 and +360 cells, and the ECO added 253 cells against a goal
       of 216 at the second.
     - serious
     - The goal stays as specified, on the synthesis of the RTL that is
       signed off; the ECO's cells are counted by the [frozen] check and
       recorded beside the synthesis difference in every run.
     - sign-off ``goals`` on the ECO (run r26)
   * - 37
     - The 47 flags lengthen chains 2, 3 and 4 and change the inversion of
       chain 2 (1,085 flip-flops, odd), while the integration notes gave 1,068 flip-flops a chain and
       an inversion in chain 0 only, so a chip-level shift test would expect
       the wrong polarity.
     - serious
     - The ECO rewrites the chain record from a trace of the new chains,
       and the integration notes give release 1.2's lengths and
       inversions.
     - own check ``scan_shift`` on the ECO layout (run r26)
   * - 38
     - The method named the flags with the suffix of enabled registers, put
       an AND gate on the step registers' outputs, which carry QN, so a
       stopped pair would count 7 and 1 every cycle, and would have paired
       five inferred clock gates whose numbers differ between the two
       syntheses.
     - minor
     - The script takes the flags' names from the patched synthesis, gates
       the inverted steps with OR2(QN, stopped), and the proofs treat clock
       gates as enables.
     - sign-off ``equiv`` on the ECO; the project's equivalence check
       (run r26)

Release 1.3: fold, scan order and spare cells
---------------------------------------------

One reader who had no part in the change got the requirements, the plan
(specification, floorplan and integration documents) and the change: the
fold of release 1.2's sources, the re-stitch in clock-tree order, the spare
cells, the pin frame and the lower hold-buffer limit. It ran the clock-tree
and global-routing steps on a scratch copy and read the scripts, checks and
constraints. Its findings, each shown on that copy or the build:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 39
     - The flow's timing check lists the 72 spare flip-flops' clock pins as
       unclocked register pins, and the flow gate fails on any finding, so
       the CI flow fails on every landing.
     - serious
     - The flow gate leaves out only the spare flip-flops' clock pins and
       still fails on any other unclocked pin; the floorplan check holds
       each spare clock to its group's tie net.
     - CI ``make ci-flow``; the flow gate fails on a check file with one
       other unclocked pin
   * - 40
     - The floorplan check requires every scan flip-flop on a chain and
       fails on the 72 spare flip-flops (``72 left out``).
     - serious
     - Spare flip-flops are left out of the chain set, and their D, SI, SE
       and CLK must sit on a tie net of their own group.
     - CI ``make check-floorplan`` and its bad layout
   * - 41
     - The integration notes give release 1.2's chains (lengths 1,068 to
       1,088, chains 0 and 2 inverted). Release 1.3's chains hold 1,075,
       1,074 and 1,180 flip-flops in a new order, and a chip test built from
       the old table fails by length on chains 0 to 6 and by polarity on
       four of them.
     - serious
     - The integration notes give release 1.3's chain table: length, first
       and last flip-flop and inversion of each ``scan_out``.
     - own check ``scan_shift`` (run r31)
   * - 42
     - The SRAM clock step compares the clock arrivals of every scan
       flip-flop before and after each move; the spare flip-flops have
       none, and the step stopped with a domain error.
     - serious
     - The step takes the arrivals of the chained flip-flops alone; so do
       the flow's shift-mode case analysis and the re-stitch.
     - clock-tree stage of run r29
   * - 43
     - Spare group centres were chosen from global placement, where 9 of 36
       lay over an SRAM or its halo, and legalization moved three groups by
       10.5 to 15.9 um, against the 5 um that the plan allows. One group sat
       on the trace root gate and one in the open rows beside the core root
       gates.
     - minor
     - Not adopted. Centres kept off the SRAMs' halos (2.5 um) and the root
       gates (4 um) gave 31 groups and a new placement, whose routed layout
       missed hold at FF by 1.5 ps on a shift hop and held 367 hold buffers
       (run r30). The release keeps run r29's groups, whose reach the own
       check measures after legalization (19.2 um of 25 um). Adopted in
       release 1.5, with the hold round after routing: 31 groups, none on a
       halo, 19.9 um at most after legalization, FF hold +5.5 ps.
     - own check ``spare_cells`` (runs r31 and r42)
   * - 44
     - Eleven shift hops cross between root-gate subtrees, so the plan's
       statement that hops between subtrees part below the root gates is
       wrong; the worst scan input was 10.4 ps short before repair, and
       nothing chose between a lock-up latch and delay cells hop by hop.
     - minor
     - The plan states the crossings; the flow logs them and stops on any
       scan input behind a flip-flop more than 40 ps short before repair,
       which would take a lock-up latch.
     - flow log of run r29 (11 crossings, worst -10.4 ps)
   * - 45
     - Each chain's head keeps the input buffer and inverter pairs that
       placement put beside the old first flip-flop: ``scan_in[6]`` ran
       about 285 um through them to a head 42 um from its pin.
     - minor
     - Not adopted, for the same reason as row 43: removing the pairs and
       moving the input buffer to its pin was part of run r30. The heads
       keep their buffers, and repair at global routing mends their slew.
       Adopted in release 1.5: each chain starts at a new buffer at its pin,
       the pairs are removed, and the head wires total 799 um against
       1,196 um. Chain 6's head stays far (218.8 um), since the tree order
       starts its segment in the east.
     - sign-off ``electrical`` (run r31); ``make layout-figures`` (run r41)
   * - 46
     - The supply pins are held by nothing: the pin script places signal
       pins from the frame, the sign-off's frozen check compares signal
       ports, and the floorplan check looks only at layers and edges, so a
       grid change would move them unseen.
     - minor
     - The floorplan check compares every pin of the frame, supplies
       included, with the floorplan.
     - CI ``make check-floorplan`` and its bad layout
   * - 47
     - The floorplan document described the walk as nearest first, while
       the script takes the latest clock first, and pointed to figures that
       it did not give.
     - minor
     - The document describes the order as built and gives the figures of
       the release layout.
     - this document set

Release 1.4: stop on mismatch as a metal-only ECO
-------------------------------------------------

One reader who had no part in the change got the function specification
(Hondara-MTX interface, Stopping on a mismatch) and the ECO plan
(Hondara-MTX floorplan, ECO of release 1.4) with the RTL patch, the ECO
script and the output of its trial run (run r34). It worked the cases by
hand and with scripts of its own on the netlists: the next state of run and
of the new register over 200,000 random states, the read path at all 256
addresses, the clock gate's enable and the scan hop. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 48
     - The integration notes give release 1.3's chain table. The ECO puts
       the new register into chain 4, which holds 1,076 flip-flops and no
       longer inverts, so a tester pattern built from the table fails on
       chain 4 by length and polarity. The notes also count 396 spares.
     - serious
     - The integration notes gain a release 1.4 section: changed mask
       layers, the new register, chain 4's length and polarity, and the
       384 spares left.
     - own check ``scan_shift`` on the ECO's netlist (run r35)
   * - 49
     - The ECO's [frozen] start was the router's database, which the
       sign-off's layout reader refuses (schema revision 0.139 against
       0.129), so the check that proves the change metal-only could not
       run and the cell goals had no figures.
     - serious
     - The start is the DEF that the flow writes from release 1.3's
       routed database.
     - sign-off ``frozen`` and ``goals`` on the ECO (run r35)
   * - 50
     - With a stop winning over a write at the same edge, a restart
       written behind a mismatch is lost or kept by timing alone: the
       mismatch counted at the write's edge clears run, one counted an
       edge earlier does not.
     - minor
     - A write of CONTROL wins at its edge. The stop term enters run's
       hold input alone, and the interface states the write's own group as
       the one exception to stream order.
     - model tests of the same edge and of a restart among mismatches;
       bench run ``pause``, case ``edge``
   * - 51
     - The interface put the stop in the cycle in which the mismatch is
       first on ``log_data``; a configuration answer pushed two cycles
       earlier goes ahead of it, and the mismatch shows one cycle after
       the stop. It also tied the stop to LOGGED's step, which a write of
       LOGGED in that cycle drops.
     - minor
     - The interface ties the stop to the edge at which the mismatch
       enters the queue or is dropped, and names the answer in the way.
     - bench run ``pause``, cases ``logged`` and ``edge``
   * - 52
     - The script took any spare that it had not used itself, so a second
       ECO on release 1.4's database would rewire the new register's
       spares.
     - minor
     - A spare whose output drives a load counts as taken, as in the
       spare-cell check.
     - ECO report of run r35 (no spare taken before the change)
   * - 53
     - The flow's shift-mode report shows 2.8 ps of hold at FF on the new
       register's SE pin, against 6.0 ps anywhere in release 1.3.
     - minor
     - None needed in the design: the flow's report holds the SE pins at 1
       by case analysis and leaves spares out, so the new register's SE is
       timed from the ``scan_en`` port. The sign-off holds ``scan_en`` by
       case analysis in both modes. Recorded with the run.
     - sign-off ``slack`` in both modes (run r35)
   * - 54
     - The router rewired five nets that the edits did not touch, among
       them a clock trunk and the decoder gate's enable, while the plan
       said that only touched nets change.
     - minor
     - The plan says so, and the timing is taken from the routed result.
     - sign-off ``frozen`` figure ``nets_rerouted`` (run r35)
   * - 55
     - The generator's text ranked the agents from the first agent F, while
       the RTL casts the rank offsets to three signed bits, so offsets 4 to
       7 rank first: the first beat after a reset holds agents 4 to 7, and
       the bench's predictor written from the text failed at beat 1 of
       ``workload``.
     - serious
     - The specification states the RTL's order (F+4 first), since the
       rotation is as fair and the sources stay equal to release 1.4's.
       A ranking from F would have been the natural choice.
     - model case ``test_choose_slots``; the bench's predictor, with the
       order from the text (not yet committed)
   * - 56
     - The text said that back-pressure never changes beats. With a pause,
       the number of beats packed before it depends on ``stim_ready`` and
       on the shadow update grant, and the draws that the pause drops
       follow from it.
     - serious
     - The text states it and that every beat packed before a pause leaves
       ahead of those packed after the restart, so the beats sent give the
       state. Keeping proposals over a pause would remove the dependence;
       it is an RTL change and was not taken.
     - model case ``test_pause_drops_proposals_and_restart_draws_the_next_word``
   * - 57
     - A write of GRANULES right behind SEED lands during the fill, so the
       pool's granules depend on ``log_ready``.
     - minor
     - The text states it and asks for GRANULES ahead of SEED.
     - none run; derived from the configuration path's timing
   * - 58
     - A write of SEED does not reproduce a stream: F keeps counting, pool
       tags restart at 0, and sequence numbers repeat while old requests
       are outstanding.
     - minor
     - The text states all three and that a core reset with the same
       writes reproduces the stream.
     - model case ``test_seed_while_running``
   * - 59
     - "They fault until a retag" is wrong when a tag-store write draws the
       pointer's own tag (about one in sixteen) or another update restores
       the tag.
     - minor
     - The text says they fault while the tags differ.
     - none needed beyond the bench's fabric model, which judges by tags
   * - 60
     - For some SEED values two agents start a few word steps apart on the
       one LFSR sequence and share most of their pool.
     - minor
     - The text states it, with SEED 0x1e34 as the case (agent 0 one word
       step after agent 1, checked on the model).
     - model start words for SEED 0x1e34
   * - 61
     - The layout plan's chain-head change first read as permuting whole
       chains with their tails, which would pair a scan input with another
       chain's scan output; its bound on chain lengths (32) was too small.
     - serious (plan text)
     - The re-stitch permutes only the tree-order bodies and keeps tail bit
       ``i`` with ``scan_in[i]``; cuts move by up to 16 units, so lengths
       can differ by 66 or more (1,059 to 1,095 in run r39).
     - flow log of run r39 (chains), own check ``scan_shift`` (not yet run
       on the new layout)
   * - 62
     - The plan gave four more cells per spare group; with the ten new tied
       inputs each group also takes a third tie cell.
     - minor
     - Counted in the run record.
     - flow log of run r39 (558 spare and tie cells in 31 groups)
   * - 63
     - The SRAM clock change could load the upper buffer with the long wire
       and move registers, and its acceptance bounds do not hold clock slew,
       capacitance or hold on the SRAM outputs.
     - minor
     - Open: the step keeps the 5 ps register-shift bound and logs every
       position tried; slew, capacitance and SRAM-output hold are judged
       by the sign-off on the routed layout, which has not run.
     - flow log of run r39 (leads of 25.2 and 28.9 ps)

1 GHz grade (release 1.6)
-------------------------

One reader who had no part in the work had the grade's specification text
(Hondara-MTX specification, Speed grades), the closure plan (Hondara-MTX
floorplan, 1 GHz grade), the two configurations and the constraints, before
the first layout at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 64
     - The SRAM clock step refuses every step that leaves less than 150 ps
       of setup at the SRAM's inputs. At 1.0 ns the log SRAMs' inputs have
       far less (21.2 and 43.4 ps at sign-off on release 1.5's layout), so
       they stay on the leaf, behind their launch registers, and each input
       needs hold buffers. Banks 7 and 3 may stop short of the 15 ps lead.
     - serious
     - The floor stays: at 1 GHz the ring's address path into the log SRAMs
       is among the worst setup paths, and a step would take 26 ps more of
       it. The log SRAMs stay on the leaf (leads -4.6 and 1.6 ps, steps
       refused at 126.8 and 123.9 ps), their inputs get hold buffers, and
       the leads stay listed as open. Every bank reaches the lead (16.8 to
       31.4 ps).
     - tree step log of run r47; own check ``hold_buffers``; sign-off hold
       at FF (run r48)
   * - 65
     - The plan put the port paths down to the pins' places. The worst,
       ``log_ready`` into ``u_log.queue_room``, is logic: 372.6 of its
       384.6 ps are eleven cells of the queue count, five of them full
       adders, and its capture register is clocked 38.9 ps ahead of the
       mean arrival. The plan also swapped the 402 and 462 ps shares.
     - serious (plan text)
     - The plan is corrected. The layout closes the path at 1 GHz, so the
       RTL stays; the change that would be made (the count for both values
       of ``log_ready`` from registers, selected by the pin) is written
       down.
     - sign-off ``slack`` at 1 GHz (run r48)
   * - 66
     - The density cap leaves a strip of the congested area uncapped, and
       cannot remove demand of clock nets, which route on M5 to M7 only,
       while most edges over capacity are on M2 and M4.
     - minor
     - The cap was tried (run r45) and moved the overflow to both sides of
       it, so it was dropped. The causes were the rail via stacks' M3 pads
       under the M5 straps and the double spacing on the first nets of the
       gated trees; both were fixed.
     - global routing of runs r45, r46 and r47 (27, 2 and 0 edges)
   * - 67
     - The idle-power check runs the bench at 1.25 ns whatever the grade.
     - minor
     - The own checks take the grade and run at both; idle power is judged
       at each grade's clocks.
     - own check ``idle_power`` at both grades in ``make signoff``
   * - 68
     - Several statements hold only at 800 MHz: the specification's first
       paragraph, the floorplan's clocking table, the tree's 5% rule (50 ps
       at 1 GHz) and the clock-tree check's reasoning on slack.
     - minor
     - The text is corrected.
     - sign-off ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
       ``ir`` at 1 GHz (run r48)
   * - 69
     - The hand-off views are written at the layout's grade only.
     - minor
     - The views hold one LEF, Liberty for each corner, netlist and SPEF
       for the one layout, and an SDC for each grade and mode. The
       integration notes say so.
     - ``make handoff``; view checks

Cycle-exact bench (release 1.7)
-------------------------------

One reader who had no part in the change had the interface's new
statements, the verification document's causes and the bench's diff, while
the clean sign-off run (r53) ran and before the release runs. The reader found the time base, the edge-free test steps,
the delayed inputs, the converted margins and deadlines, the reset lengths,
the sweep's numbering, the answer rule and the update grants sound, and no
check loosened. Row 70 comes from tracing the latency while the interface
text was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 70
     - The interface document gave cycle 6+k for the k-th mismatch of a
       group on ``log_data``. Traced in a scratch bench, a group that leaves
       the FIFO in cycle 1 has its first mismatch in the mismatch register in
       cycle 7 and on ``log_data`` in cycle 8, as the specification's
       pipeline table has it (into ``log_data`` in cycle 7).
     - minor (document text)
     - The interface gives 7+k for the first cycle on ``log_data`` and names
       the count of the 10-cycle bound (into the output register by the end
       of cycle 10). The RTL is unchanged.
     - the bench's latency deadline in every run; the exact cycle is not
       checked by the bench
   * - 71
     - The bench takes a mismatch as one that went straight when it follows
       a cycle with ``log_valid`` low and fewer than 12 mismatches were shown
       in 512 cycles. The ring starts once more than 12 wait in the queue,
       which a burst of four-mismatch beats reaches after only seven are
       shown; while the ring's read path fills, ``log_valid`` is low for
       three cycles, and the first beat read back is then taken as straight.
       A variant of ``logfull`` whose first burst follows 600 quiet cycles
       fails with "carries cycle count 212, expected 221 or one less" at both
       grades and in both simulators, on a correct design.
     - serious (bench)
     - Not fixed in this release. The interface's rule names ring use, which
       the ports do not show, and the bench has no bound on the mismatches
       waiting inside. The twelve runs do not produce the case (their probes
       keep the 512-cycle window filled). The exact stop and cycle-count
       checks are listed as able to fail a correct design in this case.
     - a variant of ``logfull`` built for the review (scratch copy, not a run of the
       bench)
   * - 72
     - In ``reset_both`` the core pulse read ``trace_rst_n`` in the time step
       in which the forked trace pulse released it, so the order of the two
       threads decided whether the sweep checks of that reset ran.
     - minor (bench)
     - The core pulse also takes the trace pulse's planned release.
     - ``reset_both`` with the trace release moved behind the core's in that
       time step: 12 cycle counts checked by the old bench, 108 by the new,
       as in the normal order; digests unchanged
   * - 73
     - The sweep's cycle-count failure printed the expected count as a
       negative number (a signed 8-bit cast).
     - minor (bench message)
     - The count prints unsigned; the comparison was already bitwise.
     - message text only

Held cycles and the window rule (release 1.8)
---------------------------------------------

One reader who had no part in the change had the change to dispatch and the
FIFO, the new interface and specification text and the rest of the
repository, after both were committed and while the first sign-off of the
new layout ran. The reader compared ``held`` with the stated tick rule in
every cycle of random traffic in a scratch testbench (empty, reserved,
completion and configuration records, bank conflicts, stalled answers,
discards, both resets; 217,000 cycles at four lanes and 314,000 each at two
and six, full FIFOs and pointer wraps included) and found no difference.
The 16-cycle latency split, the release edges, the fall of the valid
outputs, the log's capacity, the answer buffer and the register statements
held in the reader's trials. Rows 74 to 79 are the text faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 74
     - The interface bounded the wait of a lane record starved by updates
       to its bank at two ticks plus one for every four urgent scrub visits
       that close an entry. With WINDOW 16, PRESCALE 8, MIX 0x000f and
       GRANULES 0x1fe3, the first urgent visit closes nothing, yet the freed
       slot goes to a later urgent visit and then to the update port, which
       asks again two cycles after each grant; the record is read after 30
       cycles (3.75 ticks). With WINDOW 1 it waited 56 cycles (7 ticks).
     - serious (document text)
     - The interface states that the design gives no bound on this wait,
       that the tick runs during it while no completion or configuration
       record waits behind, and that ``stim_ready`` low ends it. A bound
       would need a change to the crossbar's order, which this release does
       not make.
     - the reader's scratch testbench (300 trials at each of WINDOW 16, 4
       and 1); not a run of the bench
   * - 75
     - A waiting mismatch was said to follow a configuration answer after at
       most two cycles with ``log_valid`` low. With 13 mismatches queued at
       the answer's cycle the ring spills, the first drain read meets a
       write to the same log memory, and the next beat comes after three.
     - minor (document text)
     - Three cycles.
     - the reader's scratch testbench of the log (4 of 900 random trials
       gave three cycles, none more)
   * - 76
     - The window rule counted 39 records ahead of a completion. ``obs_ready``
       counts the input register, so it and the FIFO hold eight beats at
       most, and 35 records can lie ahead.
     - minor (document text)
     - 35 records, 51 cycles in all.
     - the reader's scratch testbench (eight beats accepted while dispatch
       waits for the sweep)
   * - 77
     - The rule called a configuration record a group of its own. A beat of
       two completions and a configuration read is loaded as one group.
     - minor (document text)
     - Each group takes at least one record, and a configuration record ends
       its group; the count is unchanged.
     - the reader's scratch testbench
   * - 78
     - The tick rule named records "that dispatch can take". The block also
       holds the tick for a record that has reached the FIFO's core side but
       waits for the sweep or behind a configuration record in flight (249 of
       256 sweep cycles held with one read waiting).
     - minor (document text)
     - The rule names records that have reached the core side, whether or
       not dispatch can take them yet. The RTL is unchanged.
     - the reader's scratch testbench; the bench's tick model counts a beat
       from the cycle in which it reaches the core side
   * - 79
     - The starved-record row said that records behind the record hold
       dispatch. A beat of reserved records behind it does not (the tick ran
       in all 1,102 cycles of the wait).
     - minor (document text)
     - Completion or configuration records behind it.
     - the reader's scratch testbench

SRAM clock step (release 1.8)
-----------------------------

One reader who had no part in the change had the script's bound on the
SRAM clock step, the layout before it (run r55) and the trial layout with it
(run r56), and ran the clock-tree step again from the trial's placement in
four variants, each routed. The reader found that the bound's arrival in a
session with both corners is the slow corner's late arrival with the late
derate, that the steps taken back under the bound would have broken the
clock-tree check, and that the typical corner stays within its limit. The
sizing of the SRAM's buffer at each step and the 25 ps target come from
that work (run r56, variant c). Rows 80 to 84 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 80
     - The bound and the clock-tree check measure different things. The
       check takes the latest late arrival over every clock pin, the log
       SRAMs included, less the earliest early arrival. The bound takes the
       stepping SRAM's late arrival against the latest flip-flop. On the
       trial layout the check read 88.1 ps (254.0 at the log SRAM less
       165.9 at ``g_bank[0]``) where the bound's quantity was 67.9 ps.
     - serious
     - Not fixed in this release: the session's arrival properties give the
       fast corner's early arrival, not the slow one's. The script states
       the offset, and the bound keeps 60 ps. The routed check read 19 to
       42 ps above the bound's figure in runs r55 and r56 and 81 ps in the
       released layout, against 100.
     - the own clock-tree check at both grades (runs r56 and r58)
   * - 81
     - The bound is applied to the stepping SRAM alone, and a later step
       loads the nets above the others: with sizing, ``g_bank[4]`` and
       ``g_bank[6]`` ended at 61.4 ps by the estimate.
     - minor
     - Not applied: a bound on every SRAM at each step gave 93.8 ps at SS
       in the reader's routed trial, closer to the limit than 80.7 ps
       without it.
     - the own clock-tree check (runs r56 and r58)
   * - 82
     - The trial's step log cited for the first change came from a copy with
       a 25 ps target, not the committed 15 ps; the end state was the same.
     - minor
     - The run record gives each trial's settings.
     - run record r55 to r59
   * - 83
     - The halfway place is off the site grid and the place beside the
       passed buffer overlaps it; detailed placement then moved
       ``g_bank[2]``'s buffer by 3.2 um, 1.7 ps of lead.
     - minor
     - None: the move is small and reduces the spread.
     - the reader's place comparison
   * - 84
     - The halfway place of ``g_bank[7]``'s step above ``clkbuf_3_2__f``
       was taken back for a 20.8 ps register shift that comes from how the
       estimate builds ``clknet_2_0``'s tree; 30 um further it moved 2.4 ps.
     - minor
     - Unresolved; with sizing ``g_bank[7]`` reaches 25.7 ps one level
       lower, so the step is not needed in the released layout.
     - not run
