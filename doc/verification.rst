Hondara-MTX verification
========================

The testbench ``hondara_mtx_tb`` (``tb/hondara_mtx_tb.sv`` with the rule
functions in ``tb/mtx_tb_pkg.sv``) plays the fabric and the host around one
instance of ``hondara_mtx``, named ``dut``. It is written from Hondara-MTX
interface alone and sees the block only at its ports. The fabric model answers
every stimulus request, the host sends configuration records in the
observation stream, and a scoreboard predicts every verdict, every log beat
and every configuration answer from the rules of the interface document.
Directed cases inside the runs drive the block into the states that the
interface names (the idle state, a starved bank, a pause with reads behind
it) and check the outcome at the ports. Each run ends with ``BENCH PASS`` or
with ``BENCH FAIL`` and the number of errors. A failing run stops at its 31st
error, at the first stimulus beat that the generator predictor cannot
explain, or at once when the block does not answer the STATUS read after
power on, so that a broken design ends well inside the time of the watchdog.

Bench
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` takes its period from ``+period_ns`` (1.25 ns by default) and
``clk_trace`` runs at 1.3328 times that period (1.666 ns at 1.25 ns). Every
time in the bench is a whole number of units of one ten-thousandth of the
core period (Running, Cycle-exact traffic). The core half period is 5,000
units and the trace half period 6,664 units. Trace edges fall 2,489 units
plus a whole number of half periods after time zero, so they fall on odd
units and the two clocks never share a time step. Both resets are held for
20 trace cycles at power on. The bench changes every stream input a quarter
period after the edge of its own clock, clear of any clock that a gate
delays, and samples every output at the edge, so a value is judged in the
cycle in which the block presents it.

Fabric model
~~~~~~~~~~~~

The fabric keeps its own tag memory of 8,192 granules of 4 bits. A request
accepted on ``stim`` is applied at a random cycle 1 to A cycles later and its
completion is ready 1 to D cycles after that, so completions return out of
order. At the moment of application a load or store faults exactly when its
pointer tag differs from the memory tag, and a tag-store write or retag writes
its new tag and never faults. A run may invert the outcome of a share of the
completions (injected errors). ``stim_ready`` is high in a set share of
cycles and low while the fabric holds its limit of outstanding requests.

Every completion goes to the observation queue in the order in which it became
ready. The observation driver builds a beat of one to four records with empty
and reserved slots between them, leaves random gaps in ``obs_valid`` and holds
its beat while ``obs_ready`` is low. Configuration records enter the same
queue, so their place in the stream is fixed by the test. For the peak phase
the driver instead packs four completions of four different banks into every
beat. A directed case can also send a beat of its own, or have the fabric hold
back its completions so that only the case's own beats reach the block.

After a core reset the fabric keeps its pending completions and returns them,
and the block discards them. The host then waits for the fabric to drain, sets
all 8,192 tags to 0, reads STATUS and DISCARDED, and only then writes ``run``.

Beacons
~~~~~~~

Every 16 cycles while the generator runs (24 in ``workload``), the driver
places a beacon in a free slot. A beacon is the completion of a tag update
from agent 7 with its fault bit set, so it needs no bank and always produces a
mismatch beat. The tick and cycle count in that beat pin the bench's tick
model to the block's tick. The first beacon after a core reset that the
dispatch estimate sees pass without waiting fixes the offset between the
bench's cycle count and the block's. Beacons are counted under agent 7 like
any other record. A directed case samples the tick in the same way with a
record of the beacon's kind placed where it needs one.

Scoreboard
~~~~~~~~~~

The scoreboard follows the stream in the order in which the block received it.

* Shadow. Every granule holds the set of entries it may have. An update is
  written into the set in the cycle before its beat first appears on
  ``stim_data``, which is the cycle of its grant, with the tick of that cycle
  and the update rule of the interface document. Where the window test of the
  update rule falls inside the tolerance, both results are kept. An entry that
  is not uncertain is taken as scrubbed (R = C, F = 0) once it is 100 ticks
  old, which the scrub guarantees by 114.
* Dispatch. A beat is visible to dispatch at the third core edge after the
  trace edge that follows its acceptance. Groups of up to four records are
  formed from the two oldest beats, and a configuration record ends its
  group. Empty and reserved records keep their places in a beat until
  dispatch passes them, so a beat that holds nothing else still counts as one
  of the two oldest. The places behind a configuration record that is taken
  are passed in a later cycle, and those behind the fourth record of a group
  in the same cycle, up to the next record. Grants
  follow the crossbar order of the specification. The update granted in a
  cycle goes first, nothing is granted in an update's write cycle, the oldest
  lane record comes next, and a record that needs no bank is granted once
  every older record of its group is. The estimate gives each record's read
  cycle and verdict cycle and the held cycles. A cycle is held when a
  completion or configuration record waits in any visible beat and dispatch
  neither takes one into the lanes nor discards one. Dropped empty and
  reserved records do not end a held cycle. Until the write that sets
  ``run`` has acted, five cycles after its grant, a completion waits behind a
  configuration record in flight, which is in flight from its dispatch to
  the push of its answer six cycles after its grant.
* Tick. The tick model steps once every PRESCALE cycles that are not stopped,
  and stops in every cycle with ``stim_valid`` high and ``stim_ready`` low and
  in every estimated held cycle. It keeps for every cycle whether the
  prescaler counted it. Each mismatch beat resynchronizes the model's tick and
  prescaler phase. A resynchronization larger than two ticks plus one tick
  per PRESCALE cycles since the last one is an error. The held-dispatch case
  does not rely on the resynchronization and predicts its ticks exactly
  (Held dispatch).
* Verdict. A record's class is taken over every entry it may have read in its
  read cycle window and over every age within the tick band, so the result is
  a set of classes. Most records have exactly one class. The run prints how
  many records had more than one because of the tick band and because of the
  read order.
* Counters. Each COUNT register is followed as a range, its lower end counting
  records with that class alone and its upper end every record that may have
  it. A read must return a value inside the range, with both ends limited to
  0xFFFF, and a write sets both ends. DISCARDED is exact. Every read of
  SATURATED_0 to SATURATED_2 is checked bit by bit: a flag must be set where
  its counter surely passed 0xFFFF and clear where it surely did not. Either
  counter of the peak pair passing 0xFFFF counts for both flags, and a flag
  of the pair that may be set stays so until its own counter is written.
* Log. A mismatch beat must belong to a record whose class set holds class 3 or
  4. Its shadow fields must be an entry that the record could have read, with
  the same C, R and F (R and F also as after the scrub) and an age within the
  tick band. The entry together with the beat's own tick must give a mismatch
  class. From the beat's cycle count the bench also finds the read cycle and
  keeps, over the run, the read timings that every entry so far allows,
  excluding the grant and write cycles of updates to the same bank. An entry
  that no common timing explains is a forwarding error.
* Answers. Configuration answers must come back one for each configuration
  record, in stream order, repeating the record. A register model with the
  reset values, clamps and field widths of the interface document predicts
  every value. Of STATUS, bits 0 and 3 and the zero bits 15:4 are checked
  always, and bits 1 and 2 (generator busy, scrub running) wherever a
  directed case knows the block to be idle.
* LOGGED and DROPPED. Once the log has drained, LOGGED must equal the mismatch
  beats received since it was last written, limited to 0xFFFF, with its flag
  set exactly when that number passed 0xFFFF. DROPPED must lie between the
  records that surely mismatched but never came out and that number plus those
  that only may have mismatched, and its flag must be set where the lower
  number passed 0xFFFF and clear where the higher did not.

Generator predictor
~~~~~~~~~~~~~~~~~~~

The bench predicts every beat on ``stim_data``, empty slots included, from
Hondara-MTX interface, Generator. ``tb/mtx_tb_pkg.sv`` holds a model of the
generator: each agent's LFSR, pool, sequence number and proposal, the
rotating rank, the packing of a beat and the issue register. The model steps
at every core edge from the configuration writes that the bench sent, the
handshake on ``stim`` and the bench's own resets. It starts from the reset
state at power on and again at every core reset, once the bench has flushed
its pipeline model.

Some edges are not fixed at the ports, so the predictor keeps a set of
candidate states and branches at every edge at which one of these effects
may land.

* A write of CONTROL, MIX, GRANULES, AGENTS or SEED acts at one edge between
  6 cycles after its record is accepted and the cycle in which its answer is
  first on ``log_data``. Candidates that have not applied it by then are
  dropped.
* A stop on a mismatch may act while CONTROL bit 1 is set and either a
  record accepted on ``obs`` is not yet judged or a record that may mismatch
  was judged in the last 32 cycles. A write at the same edge wins over it.

Each candidate keeps the edge at which it applied a write, and the answer
fixes it. Let A be the first cycle of the answer on ``log_data``. Where
``log_data`` was free in cycle A-2 and held no answer in cycle A-1, the
answer did not wait, and every candidate that applied the write at another
edge than A-3 is dropped. Every other answer drops the candidates that
applied the write after edge A-3. What follows the write (the first draw,
pack and beat after ``run`` rises, the drop after it falls, the new MIX,
GRANULES and AGENTS, the load, fill and first pack after SEED) is then fixed
by the model, as Hondara-MTX interface, When a change takes effect, states
it.

A mismatch first on ``log_data`` in the cycle after a cycle with
``log_valid`` low went straight, so it stops the generator at the edge that
starts that cycle. The bench takes the log ring as possibly in use, and
fixes no stop, when 12 or more mismatches were first on ``log_data`` in the
last 512 cycles or ``log_valid`` was held for 64 or more of them. At a fixed
stop every candidate that runs with bit 1 set stops at that edge, and a
write at the same edge still wins. A candidate that stopped earlier is kept
only where a mismatch was first on ``log_data`` at or after the edge of its
stop.

A beat with a tag update that waits in the issue register while
``stim_valid`` is low must not move in a cycle in which its bank is taken by
an update granted 3 cycles earlier. It must move in the first cycle in which
its bank is not taken when the scrub of that bank cannot be running, because
only then can no scrub visit take the slot. The scrub of a bank may be
running once the bank has taken an update since the last core reset or since
the last STATUS read that a directed case makes in the idle state (bits 1
and 2 at 0). The latency check uses the same rule.

Candidates that are equal are merged. A new beat on ``stim_data`` must equal
the issue register of a candidate, and every candidate that differs is
dropped. A candidate is also dropped when ``stim_data`` was free and its
beat without a tag update did not move, and when its beat with a tag update
moved while ``stim_data`` still held a beat. A beat with a tag update may
wait any number of cycles, because its grant is not visible. From the fall
of the core reset pin until the bench's flush, a beat that does not move is
not an error.

The run fails through the bench's error count at the first beat that no
candidate explains, naming the run, the beat, the slot and the field with
its expected and actual value, for example::

    run races: generator prediction, beat 10, slot 1, tag: expected 1, actual 0 (...) (1 candidates)

It also fails when more than 256 candidates are needed, and when a run of the
sign-off predicts no beat. Every run prints its beats and requests
predicted and its largest candidate set (``PREDICT beats=7431
requests=21956 candidates_max=53`` in ``races``).
A second line counts the cases fixed to the cycle: the writes placed by an
answer that did not wait, the stops fixed by a mismatch that went straight,
the tag updates to a bank whose scrub could not be running, the answers
after the sweep and the cycle counts checked against the release edge
(``EXACT writes=28 stops=0 first_updates=12 sweep_answers=0 counts=36`` in
``races``).

The runs reach the cases of the Generator section as below.

.. list-table::
   :header-rows: 1

   * - case
     - runs
   * - back-pressure while running, one beat packed behind a held beat
     - every run but ``stall``, most in ``backpressure`` (``stim_ready``
       high 20 to 80% of cycles)
   * - pause and restart
     - ``pause`` (eight pauses of update traffic and a pause with a beat
       held), ``forwarding`` (twelve bursts), ``wrap``, ``races``
   * - stop on a mismatch and restart
     - ``pause``, in the stop cases ``edge`` (twice) and ``logged``, and in
       ``clear``, which restarts the generator that ``dropped`` stopped
   * - SEED while paused
     - every run through its configuration, ``config`` and ``forwarding``
       most often
   * - SEED while running
     - ``config``, three writes of SEED at W 8 after the traffic with COUNT
       reads, each answered and followed by 100 to 199 cycles of traffic
   * - core reset in traffic, and the first beat after it
     - ``reset_core`` and ``reset_both``, eight each, with beats still
       moving onto ``stim_data`` in or after the cycle in which the pin falls

Tolerances
~~~~~~~~~~

The bench cannot see the scrub's bank slots, the depth of the answer buffer
or the reset synchronizers, so its dispatch estimate drifts from the block by
a few cycles. The tolerances below cover the drift seen over seven seeds of
every run, with and without injected errors.

.. list-table::
   :header-rows: 1

   * - quantity
     - tolerance
     - reason
   * - tick at a read or verdict
     - 2 ticks either way
     - each end of an age may be off by one tick at a step of the prescaler
   * - read cycle of a record
     - 6 cycles early to 6 cycles late
     - bank slots taken by the scrub, and dispatch after a reset
   * - read timing of a mismatch beat
     - 8 cycles either way of the first calibration
     - the calibration beacon is itself estimated, and an urgent scrub visit
       can delay it by a cycle
   * - answer buffer
     - two answers outstanding
     - guess, used only to estimate held cycles

Checks
------

These checks apply in every run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - verdicts
     - every COUNT read lies in the predicted range, every mismatch beat
       belongs to a record that may mismatch, and every record that must
       mismatch comes out or is counted in DROPPED
   * - counter flags
     - every read of SATURATED_0 to SATURATED_2 agrees bit by bit with the
       counters' ranges, and bits 15:13 of SATURATED_2 read 0
   * - correct fabric
     - in the clean phases of ``workload`` and ``races`` no load or store is
       logged, because every outcome of the fabric is legal
   * - log beats
     - shadow fields, tick and class as above, and bit 15 is 0
   * - forwarding
     - one read timing explains every entry read, and no read lands in an
       update's grant or write cycle on its bank
   * - answers
     - one per configuration record, in stream order, with the predicted value
   * - stream handshakes
     - ``stim_valid`` and ``log_valid`` stay high with their data unchanged
       until taken
   * - stimulus
     - kind 1 or empty, fault bit 0, at most one tag update and at most
       AGENTS bits 9:8 plus 1 requests a beat, enabled agents only, sequence
       numbers counting up by one per agent, granules inside GRANULES where a
       run sets ``mask_check``
   * - stimulus prediction
     - every beat on ``stim_data`` equals the beat of a candidate of the
       generator predictor, and a beat moves when the Generator section
       requires it
   * - latency
     - with the pipeline idle and ``log_ready`` high, the k-th mismatch of a
       beat is taken on ``log_data`` no later than two trace cycles plus
       (8 + k) core cycles after the beat was accepted, or later by the
       urgent scrub visits of Latency probes
   * - core reset
     - from the fifth core edge after the pin falls until 256 cycles after it
       rises, ``stim_valid`` and ``log_valid`` are low
   * - initialization sweep
     - counted from the release edge, ``stim_valid`` and ``log_valid`` are low
       up to cycle 265, a configuration record sent first and accepted by
       cycle 248 is answered in cycle 266, ``obs_ready`` rises at the third
       trace edge after the release edge, and every mismatch that went
       straight carries in bits 7:0 the cycle count of the cycle two before
       its first cycle on ``log_data``
   * - either reset
     - ``obs_ready`` is low from the third trace cycle after the pin falls
       while the pin is low, and no beat is accepted then
   * - trace reset
     - ``obs_ready`` is high again within 8 trace and 8 core cycles of the
       release when no record waits, and no accepted beat is lost or read
       twice (answers and counters)
   * - discard
     - DISCARDED counts exactly the completions accepted after a core reset
       and ahead of the write that sets ``run``
   * - window rule
     - (W - 1) times PRESCALE is at least twice the longest round trip seen
       plus 16 cycles
   * - reference
     - the rule functions agree with all 2,048 verdict vectors on ``inwin``,
       ``multi``, ``open``, the class, the updated entry and the scrubbed entry
   * - watchdog
     - a run ends with an error after 400 us of simulated time

Latency probes
~~~~~~~~~~~~~~

A probe is a beat of up to four certain mismatches, on different banks where
they need one, sent while no other record is in flight and with ``log_ready``
high. Each record's deadline is set when the beat is accepted. A record on a
bank whose scrub may be running (Generator predictor) can be granted one cycle
late, behind the urgent visit that follows a tick (Hondara-MTX interface,
Latency). A record that needs no bank is granted with the older records of its
group. Mismatches leave one a cycle in the order of their verdicts and then of
their lanes, so a record granted late can also come out behind younger records
of its beat. The bench therefore takes every set of records that may be
granted late and gives each record the latest cycle at which its mismatch
comes out under any of these sets. Each mismatch that comes out rules out the
sets under which it would have been late, which tightens the deadlines of the
rest. Where no record of the beat can be granted late, the deadline is exactly
the one of Checks.

Directed cases
--------------

Each directed case lies inside one of the runs below and fails its run when
the outcome at the ports differs from the rule.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - rule
   * - dispatch figures
     - ``workload``
     - after the peak phase PEAK_CHECKS is above 0 and at most four times
       PEAK_CYCLES, because a full group holds four records and stays in the
       lanes for at least one cycle
   * - idle window
     - ``workload``
     - from ``idle_start_ns`` to ``idle_end_ns`` ``stim_valid`` and
       ``log_valid`` stay low and the bench offers no beat on ``obs``. After
       the window STATUS bits 1 and 2 read 0, every COUNT lies in its range
       and LOGGED and DROPPED agree with the log
   * - generator and tick when idle
     - ``races``
     - no tag update leaves while the update weight is 0, the tick steps once
       every PRESCALE cycles within one step, and STATUS bits 1 and 2 read 0
       in eight reads once every window has closed
   * - held dispatch
     - ``races``
     - every sample after the sequence carries exactly the tick predicted
       from the prescaler phase pinned before it and the cycles in which
       dispatch takes a record. The loads that race the burst's retags are
       not logged, and COUNT of agent 7 class 2 rises by their number
   * - tick rate
     - ``pause``
     - with the generator paused the tick steps once every PRESCALE cycles
       within one step at PRESCALE 8, 11, 24 and 40, and at most once in 400
       cycles of a beat waiting on ``stim_ready``
   * - tick held by answers
     - ``stall``
     - at most four steps across 800 cycles of dispatch held behind answers
       that cannot leave
   * - pause at the full beat rate
     - ``pause``
     - agent 1 alone, one request a beat, no tag updates and ``stim_ready``
       high, so that the agent is taken in every cycle up to the pause. STATUS
       bit 1 reads 0 when read 16 cycles after the answer to the pausing write
   * - reads behind a pause
     - ``pause``
     - across 24 counter reads right behind the pausing write the tick takes
       at most one step per 4 x PRESCALE cycles, plus one. STATUS bits 1 and 2
       read 0 after the idle bound, with every cycle from the pause to the
       last answer of the reads added to the scrub's row
   * - lone events
     - ``pause``, ``reset_core``, ``reset_both``
     - after each event alone, with the block idle before it and at least 16
       quiet cycles after it, a read shows its effect exactly once (table
       below)
   * - counter presets
     - ``config``
     - after presets just below 0xFFFF and traffic with reads, at least one
       counter surely stopped at 0xFFFF with its flag set
   * - SEED while paused
     - ``config``
     - every agent's requests in the first 32 beats after SEED is written
       with the generator paused equal those after a core reset and the same
       SEED, sequence numbers included
   * - starved bank
     - ``backpressure``
     - a record on a bank that the updates fill stays unjudged, with a read
       behind it unanswered, for 400 cycles of ``stim_ready`` high. It is
       judged correctly, and the read answered, within 64 cycles of
       ``stim_ready`` falling, and no mismatch is logged
   * - single record
     - ``logfull``
     - four latency probes of one certain mismatch on a quiet granule of bank
       3, alone in its beat with nothing else in flight. Each comes out with
       its record and the entry 0 by the latency bound of Checks
   * - races after a stall
     - ``stall``
     - loads that race a fresh retag, queued behind a 1,000-cycle
       ``log_ready`` stall with reads waiting, are all certain races
   * - lone entry at the wrap
     - ``wrap``
     - the prior and current tags of granule 31, retagged alone in bank 7, are
       certain mismatches 136 ticks after the retag
   * - scrub under load
     - ``wrap``
     - the prior and current tags of a granule of bank 3 retagged while lanes
       take that bank in every cycle are certain mismatches from 112 to 200
       ticks after the retag
   * - saturating counters
     - ``stall``
     - the cases of Saturating counters below

Idle window
~~~~~~~~~~~

After the racing phase of ``workload`` the host writes ``run`` = 0, and the
fabric returns every outstanding completion with ``stim_ready`` and
``log_ready`` held high. ``load_end_ns`` and ``drain_start_ns`` are both the
time at which the pausing record is accepted on ``obs``. Once everything has
come home, the bench adds to each event of the idle-state table (Hondara-MTX
interface, Idle state) its bound, with the WINDOW and PRESCALE in force, and
the idle window starts at the latest result. The answer to the pausing write
stands for the write leaving the verdict stage, which it follows by at least
three cycles, and a beat with a tag update counts from the edge at which it is
taken. Both choices can only move the start later. The window then lasts
2,000 core cycles without a configuration record, and STATUS is read after
it.

Reads behind a pause
~~~~~~~~~~~~~~~~~~~~

The generator runs for 400 cycles at WINDOW 16, PRESCALE 16 and MIX 0x0084
on 256 granules, so that the scrub runs in every bank. The bench then queues,
back to back, a sample record, the pausing write, 24 counter reads and a
second sample record. Each read holds dispatch until its answer is pushed, so
the tick stands still in most cycles of the burst. The two samples give the
tick and cycle at their verdicts. Because the scrub's row of the idle-state
table counts only cycles in which the tick runs, the bench adds every cycle
from the acceptance of the pausing write to the last answer of the burst to
that row before it computes the idle start as for the idle window. STATUS is
polled every 24 cycles until shortly before that start, and the first poll
must show the scrub running, so that the case is not empty. The STATUS read
after the start must show bits 1 and 2 at 0.

Held dispatch
~~~~~~~~~~~~~

The case runs at the end of ``races``. The host writes WINDOW 10, PRESCALE
8, MIX 0x000f, GRANULES 0x0e0c (banks 0 to 3) and AGENTS 0x00ff (eight
agents, one request a beat) and reads COUNT of agent 7 class 2. From then on
the fabric holds its completions, so only the case's own beats reach the
block, in this order:

#. three STATUS reads, which fill the FIFO;
#. eight pin units. A unit is a STATUS read, a beat with a sample, a beat
   with one reserved record and a beat with a second sample. A sample is a
   tag update's completion reported as faulting;
#. a write of ``run`` = 1, a STATUS read, a write of ``run`` = 0 and 40
   STATUS reads;
#. one beat with a load of each granule that one update of the burst left
   with R different from C and F clear, with tag R and fault bit 0, at most
   four on four banks;
#. eight times a STATUS read, a beat of two reserved and two empty records,
   a beat of one reserved record and three empty ones, and a beat of four
   loads of quiet granules with tag 0 on four banks;
#. the variants below;
#. eight more pin units and a read of COUNT of agent 7 class 2.

Unless a variant says otherwise, a configuration record is record 0 of its
beat and the other records of the beat are empty. The variants are:

* twice a STATUS read, a beat of two reserved and two empty records, a load,
  and three pairs of a read and a load, with every record of these beats at
  place 0 the first time and at place 1 the second;
* a STATUS read, a beat with one reserved record, four loads on one of banks
  4 to 7 and nine beats with one reserved record each, then two STATUS reads
  in one beat;
* four loads on one of banks 4 to 7, a beat with two loads on two other of
  those banks, nine beats with one reserved record each and two STATUS reads
  in one beat.

The tick counts the cycles in which dispatch takes a record, and every cycle
in which no record waits. A pin unit counts three, one for each of its
records, and its two samples lie one count apart. A configuration record alone
in its beat counts one, and each repetition of the fifth step counts two: in
the cycle after its read is taken, dispatch drops the rest of that beat and
the whole next beat and takes nothing while the loads wait. The counts depend
on no arrival time and no bank slot. Records wait wherever the scrub can take
a slot from the lanes, the groups of four loads use banks that had no tag
update since the scrub stopped and so take exactly four cycles, and each
stretch without a waiting record ends with two reads in one beat, the second
of which waits from the cycle in which the first is taken.

Each sample's mismatch beat gives its verdict cycle through the cycle count
and the tick at the verdict. The bench tries the eight prescaler phases at
the first sample against the counted cycles and keeps those that give the
tick of every sample before the sequence. Since 3 and 8 are coprime, the
step falls between the two samples of exactly one unit, and one phase must
remain. From it the bench predicts the tick of every sample after the
sequence and requires it exactly. The stamp of each raced retag and the
tick at each load's verdict follow from the same phase, and every load must
be a race (class 2). At seed 1 the tick goes from 45 to 59 across the
sequence, over 130 counted cycles, and the four loads are judged at age 5.

Each part of the rule decides the tick on its own in some cycles of the
case, so a tick that breaks one part fails the case as follows:

* the third step fails a tick that runs while dispatch drops only empty
  records and a read waits in the second beat. It counts 42 cycles more
  there, one for each configuration record but the last, so the loads reach
  an age of 10 or more and are logged as missed faults;
* the fifth step fails a tick that ignores records behind the two oldest
  beats;
* the first variant fails a tick that sees records behind the two oldest
  beats only at some places of a beat or only of some kinds;
* the second variant fails a tick that ignores records in the third beat,
  and one that stops for reserved records alone while a group waits for its
  bank;
* the third variant fails a tick that runs while completions wait in the
  two oldest beats behind a group.

``+hold_forms=N`` selects the parts by the bits of N: 1 the third and fourth
steps, 2 the fifth and 4 the variants. The default is 7, all of them.

Lone events
~~~~~~~~~~~

Each event touches some enable terms of the decoder's and the check path's
root clock gates (Hondara-MTX specification, Clocks) while every other term
is low. The pause steps run in the idle state left by the reads behind a
pause, and the discard step runs after the last core reset of
``reset_core`` and ``reset_both``, before ``run`` is written. Each event
waits until nothing is in flight and then at least 16 quiet cycles, and its
read follows after the same wait. Lone records use quiet granules (rows 128
to 255), which the generator never touches.

.. list-table::
   :header-rows: 1

   * - event
     - enable terms
     - read
     - required
   * - a STATUS read
     - configuration record in the verdict, counter and read stages, answer
       waiting, beat at the FIFO head, configuration record in flight
     - a second lone STATUS read
     - answered within two trace cycles plus 13 core cycles of its
       acceptance, and at most one trace and one core cycle later than the
       first
   * - a load or store that must fault
     - beat at the FIFO head, records in the lanes, bank pipeline, verdict
       stage, count on its way
     - COUNT of agent 7 class 1
     - one more
   * - a certain mismatch
     - as for the load, and a mismatch register valid
     - COUNT of agent 7 class 3 and LOGGED
     - one more each, and the mismatch on ``log_data`` by the latency bound
   * - four loads on four banks in one beat
     - a full group counted, dispatch figure on its way
     - PEAK_CHECKS and PEAK_CYCLES
     - four more and one more
   * - three completions while not armed
     - discarded records counted, dispatch figure on its way
     - DISCARDED, and again 64 cycles after its answer
     - three more on both reads

SEED while paused
~~~~~~~~~~~~~~~~~

At the end of ``config``, with the generator paused and quiet for 32 cycles,
the host writes WINDOW 16, PRESCALE 16, MIX 0x0083, GRANULES 0x00ff, AGENTS
0x03ff and SEED, sets ``run`` and the bench records the first 32 stimulus
beats. SEED is a multiple of 0x1357, so that one agent's seed comes out as 0
and loads 1. After a core reset and the host's restart the same registers and the
same SEED are written, ``run`` is set again and the first 32 beats are
recorded once more. For each agent the requests of the two recordings,
sequence numbers included, must agree as far as both go, with at least four
in each. The interface has a SEED write load every agent's LFSR, pointer pool
and sequence number, and not the rotation of the beat packing, which a core
reset restarts and a pause leaves where it was. The recordings are therefore
compared agent by agent and not beat by beat.

Starved bank
~~~~~~~~~~~~

At the end of ``backpressure`` the host writes WINDOW 16, PRESCALE 64, MIX
0x000f, GRANULES 0x01e3 (every pool pointer in bank 0) and AGENTS 0x037f
(agents 0 to 6, four requests a beat), and sets ``run`` with ``stim_ready``
held high. From then on the fabric holds its completions, so only the case's
own beats reach the block. Over 320 cycles the updates must come at least
three times in every eight cycles, against the generator's limit of one every
second cycle.

After each tick the scrub of bank 0 has fallen behind, goes ahead of the
update port for a few cycles and leaves a slot free. The case therefore sends
its records 16 cycles after a tick step of the bench's model: a beat with a
load that must fault on a quiet granule of bank 0 and three quiet loads on
banks 2, 4 and 6, then a beat with a COUNT read of agent 7 class 1. The read
waits in the FIFO, so dispatch is held and the tick stands still, and for 400
cycles with ``stim_ready`` high no answer and no log beat may appear. Then
``stim_ready`` falls, the beat on ``stim_data`` stays, and no further update
asks for the bank. The answer must follow within 64 cycles and count exactly
one more record, with no mismatch logged. The fabric then releases its
completions with backpressure restored.

Scrub at the wrap
~~~~~~~~~~~~~~~~~

Both steps run at W 48 and PRESCALE 8. For the lone entry, GRANULES is
0x001f with one agent and one request a beat, and short bursts of tag updates
repeat until one retags granule 31 (the last entry of word 0 in bank 7) and
nothing else in bank 7. After a burst that touched bank 7 in another way the
bench waits 60 ticks, so that no window in that bank is still open. The scrub
then has to close the entry after the pass in which its window was open, and
a load with the prior tag and a store with the current tag 136 ticks after the
retag must both be judged outside the window.

For the bank under load, the bench first waits out the scrub's bound of the
idle state, so every scrub has stopped at word 0. It then keeps a lane record
on bank 3 in every cycle with loads of quiet granules, and after every 32 of
them a record that needs no bank and always mismatches, which keeps the tick
model pinned. The scrub of bank 3 then gets only its urgent slots, four a
tick. Bursts of the generator with GRANULES 0x061f and eight agents run inside
that stream until one retags a granule of bank 3 in row 16, 32 or 48 exactly
once. A try that touches bank 3 without such a retag is followed by a rest
without load until the scrub has stopped. From 112 to 200 ticks after the
retag, every 6 ticks, the stream carries a load with the prior tag and a store
with the current tag of each such granule. The scrub closes the window about
65 ticks after the retag. A scrub that managed two visits a tick would take
128 ticks for a pass, so it would see those rows in the window on its first
visit and at the same age after the wrap on every later one, and the records
from 128 to 176 ticks would be races.

Saturating counters
~~~~~~~~~~~~~~~~~~~

The counter cases run at the start of ``stall``, and alone with
``+test=saturate``. The sign-off takes twelve runs at most, so they share a
run, and they end in a core reset from which ``stall`` goes on. The block is
armed with no agent enabled, so that the case's own records are the only
ones counted. A short burst of tag updates later opens the windows for the
class 2 races.

.. list-table::
   :header-rows: 1

   * - case
     - what must hold
   * - COUNT from 0xFFFD plus three records of one agent and class in one
       group, and from 0xFFFC plus four
     - 0xFFFF, flag set
   * - COUNT from 0xFFFB plus four, then one more record
     - 0xFFFF with the flag clear, then set
   * - all 40 COUNT registers at 0xFFFF and one record of each agent and
       class (class 2 by a race with a fresh update)
     - all 40 flags set in their bits; each write clears its own bit alone
   * - writes of 0x0000 and 0xFFFF to 0x0d to 0x0f
     - answered with the flags unchanged
   * - a trace reset with flags set
     - flags kept
   * - three records ahead of a write in its group, and three behind a write
       of 0xFFFD
     - 0xFFFF with the flag clear, and 0xFFFF with the flag set
   * - a read followed in its beat by three records that take the counter
       past 0xFFFF in the cycle in which the read samples
     - the read returns 0xFFFE, and a flag register its old flag
   * - PEAK_CHECKS stops the pair; PEAK_CYCLES stops it; both together;
       PEAK_CHECKS ending on 0xFFFF, then the next group
     - 0xFFFF over 0x4000 (ratio 3.999939), 0x0104 and 0xFFFF; the pair
       holds after one write and counts after the second
   * - a group that stops the pair one cycle before a write of PEAK_CHECKS
     - PEAK_CYCLES stays flagged and the pair holds
   * - LOGGED from 0xFFFD plus four mismatches; DROPPED from 0xFFFB and
       LOGGED from 0xFE00 with ``log_ready`` low for 560 mismatches
     - 0xFFFF with the flags set
   * - DISCARDED from 0xFFF7 plus 8 while not armed, one more, and from
       0xFFFA plus 8
     - 0xFFFF with the flag clear, then set, then set
   * - a core reset with 32 COUNT flags, DROPPED, LOGGED and the pair
       flagged, and a second with DISCARDED flagged
     - every counter and flag reads 0

The cycle of a write or read against a step is placed by the pipeline of the
specification (cycles 6 to 8), which the ports do not show. The stopping group
of the peak pair lands one cycle before the write, not in its cycle, because
whether a configuration record counts toward a full group is not specified.
On release 1.1's RTL, which wraps, the cases fail from the first one::

    COUNT at 0xfffd after a step of 3: register 78 reads 0000, expected ffff

Stop on mismatch (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 added six cases for CONTROL bit 1 (Hondara-MTX interface,
Stopping on a mismatch). They run at the end of the ``pause`` run, since the
sign-off takes twelve runs at most, and alone with
``+test=stop +stop_case=NAME``. A mismatch is made certain by reporting a tag
update's completion as faulting, which needs no bank.

.. list-table::
   :header-rows: 1

   * - case
     - checks
   * - ``readback``
     - CONTROL returns bit 1 beside run for writes of 0 to 3, and reads see
       the stops of mismatches ahead of them and none behind
   * - ``edge``
     - four mismatches of the group right ahead of a write of CONTROL are
       counted at the write's edge, and the write wins; a mismatch of the
       write's own group is judged against the written bit 1 and stops the
       generator one cycle after the write
   * - ``logged``
     - a logged mismatch stops the generator: the last stimulus beat against
       the cycle in which the mismatch is first on ``log_data``, the block
       stays armed, and the completions still out are judged and logged
   * - ``dropped``
     - a mismatch dropped with the queue full stops the generator too
   * - ``clear``
     - with bit 1 clear, mismatches leave run as it is, as in release 1.3,
       after bit 1 has been read back as 1 and written 0
   * - ``reset``
     - a core reset clears bit 1 and run, and no beat follows

Each case fails on release 1.3's RTL with release 1.4's bench, run alone:
``readback``, ``edge``, ``clear`` and ``reset`` at the first CONTROL answer
that lacks bit 1, ``logged`` and ``dropped`` by ``stim_valid`` staying high
about 40 cycles past the idle bound of the stopping mismatch. Of the
sign-off's twelve runs on release 1.3's RTL, ``pause`` fails at its first
stop case and ``config`` at its write of 0xfffe to CONTROL, which now reads
back as 0x0002.

The cycle in which run falls is not visible at the ports. The bench checks
it against a write of ``run`` = 0 in a mismatch's group, which stops the
generator exactly one cycle earlier, and against the idle bound of 8 cycles
after the count. The stop cases switch off any ``+inject`` setting, since
injected outcomes would stop the generator at random, and the ``logged``
and ``dropped`` cases set WINDOW to 32 while the fabric holds completions.
With bit 1 at 0, the workload run prints the same figures as release 1.3
(peak 4,000, sustained 1,691). On release 1.4's patched copy coverage was
100% of lines and 99.7% of branches, and 28 of 30 mutants and 17 of 20 in
control logic were caught. Every mutant in the decoder, the stop logic
included, was caught.

Runs
----

The sign-off command runs the twelve runs below. The last column names the
rows of the design review (Hondara-MTX design review) that each run covers.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - review cases
   * - ``workload``
     - Peak phase of loads and stores only, every beat four records on four
       banks, with a backlog made by six answers that cannot leave. Then a
       clean racing phase on 256 granules with random latency and order,
       then the pause into the idle window. Prints the figures below.
     - 3, 11, 22, 28
   * - ``races``
     - Eight agents on 64 granules with reordering and ``stim_ready`` high
       80% of cycles, first with a correct fabric and COUNT reads among the
       records, then four latency probes. Then 4% of outcomes inverted and a
       narrower tick, then 512 granules with fewer tag updates and stores
       (MIX 0x0c42, which stores 0x42) and at most two requests a beat. Ends
       with 1,500 cycles at an update weight of 0, in which no tag update may
       leave, the idle generator and tick, and the held dispatch.
     - 3, 5, 9, 13
   * - ``forwarding``
     - Four short bursts of tag updates from one agent on granules 0 to 7
       (word 0 of banks 0 and 1), each followed by a load and a store whose
       tag is neither C nor R on every granule with a single entry. Then
       twelve bursts on one word, one granule and two words of one bank,
       each with its own SEED, crafted loads and stores on the same
       granules in every third cycle on average, and rests in which the
       windows close.
     - 1, 19
   * - ``config``
     - Checks the rule functions against the verdict vectors. Reads every
       register after reset, writes and reads back ten unmapped addresses,
       writes the clamped and masked fields, and presets every COUNT,
       DISCARDED and the dispatch figures just below 0xFFFF. Then runs
       traffic at W 40 with 2% of outcomes inverted and COUNT and STATUS
       reads among the records, and narrows WINDOW to 8 while records are
       in flight. Three writes of SEED follow while the generator runs,
       each answered and followed by 100 to 199 cycles of traffic without
       reads. The generator predictor is the only check of their effect.
       Ends with SEED written while paused, a core reset and the same SEED.
     - 2, 18, 25
   * - ``logfull``
     - Sixteen latency probes into an idle pipeline, the last four of one
       mismatch alone. Then beats of four certain mismatches with
       ``log_ready`` high, low and high 30% of cycles, checking LOGGED and
       DROPPED after each. With ``log_ready`` low, 140 beats with gaps on
       ``obs`` fill the ring of 512 entries and then the queue. Then
       answers read while mismatches are queued, and four more probes. Ends
       with the generator running, 6% of outcomes inverted and
       ``log_ready`` high half of the time.
     - 4, 5
   * - ``backpressure``
     - Racing traffic with 5% of outcomes inverted, ``stim_ready`` high 20
       to 80% of cycles, ``obs_valid`` gaps of 15 to 60% and ``log_ready``
       high 15 to 90%. Ends with the starved bank.
     - 14, 27
   * - ``reset_trace``
     - Twelve trace resets of minimum length in racing traffic, asserted
       0.05 ns plus a twelfth of a trace period more each time after a beat's
       acceptance, with a beat waiting at every release.
     - 8
   * - ``reset_core``
     - Eight core resets swept over a trace period in the same way, each
       followed by the host's drain, zeroing and restart, with lone discarded
       completions after the last one.
     - 8, 16, 24
   * - ``reset_both``
     - As ``reset_core`` with both pins together.
     - 8, 16, 24
   * - ``wrap``
     - A short burst of tag updates on eight granules, then loads with the
       prior tag and stores with the current tag one, two and three wrap
       periods (128 ticks) later, which must be judged outside the window.
       COUNT of agent 7 class 3 is preset to 0xFFFD and saturates. Then the
       lone entry and the bank under load.
     - 6, 17, 28
   * - ``pause``
     - Tick rate at four PRESCALE values and a tick held by ``stim_ready``.
       Pause while a beat waits on ``stim_ready``, eight pauses of update
       traffic on one word, the pause at the full beat rate, the reads
       behind a pause and the lone events, an answer waiting through 400
       idle cycles, a core reset while paused and a restart. The six stop
       cases follow.
     - 7, 14, 15, 23, 24, 50, 51
   * - ``stall``
     - The saturating counters, ending in a core reset. Then the tick across
       800 cycles of dispatch held behind answers, and a 1,000-cycle
       ``log_ready`` stall with configuration reads waiting and loads that
       race a fresh retag behind them.
     - 9, 35

Window rule
~~~~~~~~~~~

Each run sets WINDOW and PRESCALE so that (W - 1) times PRESCALE covers twice
the longest round trip, from ``stim_valid`` to ``obs_valid``, plus 16 cycles,
and checks it against the longest round trip measured since the run last
cleared that figure. ``workload`` clears it after the peak phase, which
issues no tag update, ``races`` before its second configuration, and
``pause`` before its eight pauses of update traffic, so the phases ahead of
those points are not checked. ``config`` checks its traffic at W 40 just
before the write of W 8, clears the figure at that write, and checks W 8 over
the rest of the run, the SEED writes included. The reads behind a pause,
the stop cases and the starved bank hold completions back on purpose, so they
come after that check in their runs. So do the SEED recordings, which run at
W 16 and PRESCALE 16. ``wrap`` and ``stall`` do not check the rule. The
values below are those printed by the sign-off's bench check in run r43.

The check keeps an allowance of 16 cycles for the block, not the 51 of the
interface's rule, which covers 35 records waiting ahead of a completion. By
the figures below, ``workload``, the later phases of ``races``, ``config``
after the write and ``pause`` fall short of the interface's rule. Every
record is still judged against the bench's tick model, so a record that
ages past its window behind the records ahead of it is predicted as the
block judges it, but those runs do not keep to the rule that the interface
gives a host.

.. list-table::
   :header-rows: 1

   * - run
     - W
     - PRESCALE
     - (W - 1) x PRESCALE
     - longest round trip (cycles)
     - twice that plus 16
   * - ``workload``
     - 10
     - 16
     - 144
     - 58.8
     - 133.6
   * - ``races``, first phase
     - 10
     - 18
     - 162
     - 45.9
     - 107.8
   * - ``races``, later phases
     - 12
     - 12
     - 132
     - 44.7
     - 105.4
   * - ``forwarding``
     - 6
     - 24
     - 120
     - 19.1
     - 54.2
   * - ``config``, before the write
     - 40
     - 16
     - 624
     - 40.3
     - 96.6
   * - ``config``, after the write
     - 8
     - 16
     - 112
     - 38.9
     - 93.8
   * - ``logfull``
     - 16
     - 16
     - 240
     - 39.1
     - 94.2
   * - ``backpressure``
     - 16
     - 16
     - 240
     - 91.4
     - 198.8
   * - ``reset_trace``
     - 12
     - 16
     - 176
     - 56.8
     - 129.6
   * - ``reset_core``, ``reset_both``
     - 12
     - 16
     - 176
     - 33.9
     - 83.8
   * - ``pause``
     - 16
     - 16
     - 240
     - 98.8
     - 213.6

Over seeds 1 to 7 the local build met the rule in every run, closest in
``config`` at seed 7 (43.2 cycles, 9.6 cycles of margin). In the team's
four-state simulator, where the same seed gives other traffic, ``config``
misses the rule at seed 7. Its longest round trip there is 49.8 cycles, which
needs 115.6 against 112. That request was first on ``stim_data`` at 4,926.9 ns
and its completion was offered on ``obs`` at 4,989.1 ns (bench cycle 3,993),
in the traffic at W 40, where (W - 1) x PRESCALE is 624. At most 8 of those
cycles were a wait on ``stim_ready`` and at most 12 the fabric's own delay.
The rest the completion spent in the bench's observation queue, with the
fabric at its limit of 48 outstanding requests, and ``obs_ready`` was low for
five trace cycles of that time. Completions offered after the write of W 8
took at most 39.9 cycles, which needs 95.8. The block therefore kept to the
rule for the window in force, and the miss lay in the bench, whose check set
the final W against a round trip measured under the wider window. The bench
before the generator predictor missed in the same way in that simulator (49.8
cycles). ``config`` now checks the rule for W 40 just before the write of W 8
and clears its round-trip figure at the write, so each phase is held to the
window in force and no check is dropped. With that change ``config`` passed
at seeds 1 to 7 in the four-state simulator (a local run), with round trips of
40.8 to 49.8 cycles at W 40 (at most 115.6 needed of 624) and 36.4 to 44.2
cycles at W 8 (at most 104.4 needed of 112). The sign-off's bench check of run
r43 gave 40.3 and 38.9 cycles for the two phases.

Results
-------

With the cycle-exact bench every run gives the same beats in the same cycles
at both grades and in both simulators. On release 1.8's block the sign-off's
bench checks of ``make signoff`` in run r58 (commit 79109ac, Verilator at
seed 1) passed all twelve runs at 1.25 ns and at 1.0 ns. ``workload``
measured a longest round trip of 49.8 core cycles at both grades and printed
4,000 peak and 1,680 sustained checks per 1,000 cycles. Coverage is 100% of
lines and 99.7% of branches at both grades, and 28 of 30 mutants and 19 of
20 in control logic are caught at both grades, with the three survivors of
Mutants. The runner's builds passed all twelve runs at seeds 1 to 16 at
1.25 ns and 1 to 4 at 1.0 ns, except ``pause`` at seed 11 (Not covered).

The figures below come from a local build of the sources at commit 6af200c,
before the correction of the window rule in ``config``, with
Verilator 5.046, built with the options of Running and ``-j 4``, and run with
``+period_ns=1.25``. This is not the sign-off's bench check, which brings its
own kit models and was not run. All twelve runs passed with seeds 1 to 7, 84
runs in all. The build took 28 minutes on a shared machine. A run took 0.08
to 0.65 s of wall time, and the twelve runs of one seed 2.6 to 3.1 s, with two
runs at a time.

The same 84 runs were made in the team's four-state simulator from its
four-state start. Of these 83 passed, and ``config`` at seed 7 failed on the
window rule alone. The check was at fault and has been corrected (Window
rule), and ``config`` then passed at seeds 1 to 7 there. The other eleven
runs were not repeated after the change, which touches ``config`` alone.

On release 1.1's sources the twelve runs had also passed with seed 7 and a
quarter of all outcomes inverted, and in the four-state simulator from two
random starts of the design's registers. Neither was repeated on the current
sources.

The counts below are from seed 1. Over the seven seeds the core cycles of a
run stay within 1.1% of these except in ``races`` (23,154 to 23,883) and
``config`` (9,389 to 10,005).

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - records judged
     - more than one class (tick, order)
     - mismatch beats checked
     - stimulus beats predicted (requests)
     - wall time (s)
   * - ``workload``
     - 12,509
     - 16,420
     - 585, 48
     - 240
     - 4,046 (16,180)
     - 0.30
   * - ``races``
     - 23,336
     - 22,791
     - 588, 69
     - 1,055
     - 7,428 (21,953)
     - 0.37
   * - ``forwarding``
     - 9,700
     - 2,599
     - 0, 9
     - 261
     - 1,087 (1,087)
     - 0.16
   * - ``config``
     - 9,853
     - 11,662
     - 293, 31
     - 409
     - 2,841 (11,303)
     - 0.26
   * - ``logfull``
     - 7,770
     - 7,084
     - 0, 0
     - 1,343
     - 1,394 (5,576)
     - 0.16
   * - ``backpressure``
     - 14,762
     - 13,919
     - 166, 14
     - 789
     - 3,697 (13,274)
     - 0.24
   * - ``reset_trace``
     - 4,776
     - 6,152
     - 173, 26
     - 201
     - 1,500 (5,951)
     - 0.10
   * - ``reset_core``
     - 7,742
     - 5,665
     - 86, 80
     - 203
     - 1,477 (5,862)
     - 0.11
   * - ``reset_both``
     - 7,721
     - 5,730
     - 74, 109
     - 203
     - 1,490 (5,937)
     - 0.18
   * - ``wrap``
     - 19,834
     - 6,588
     - 0, 0
     - 268
     - 48 (48)
     - 0.26
   * - ``pause``
     - 15,008
     - 5,960
     - 17, 43
     - 815
     - 2,166 (5,198)
     - 0.31
   * - ``stall``
     - 11,110
     - 961
     - 0, 0
     - 596
     - 198 (198)
     - 0.21

The largest candidate set of the generator predictor was 43, in
``forwarding``, at every seed.

Figures of ``workload`` on release 1.8's block (run r58):
``peak_checks_per_kcycle`` 4,000 (5,568 records in full groups over 1,392
cycles), ``sustained_checks_per_kcycle`` 1,680 over 6,000 racing cycles
including the beacons, load window 487 to 11,060 ns, drain 11,060 to
12,584 ns and idle window 12,584 to 15,084 ns. Release 1.7's block gave
1,691 and windows 7 to 8 ns later; there the last beat with a tag update
was taken at 11,081.9 ns, so the scrub's bound of 1,208 cycles at W 10 and
PRESCALE 16 set the idle start, and over seeds 1 to 7 the peak figure was
4,000 each time and the sustained figure 1,667 to 1,717.

The sustained figure is set by the bench's observation driver, not by the
block. In the racing phase the driver fills a beat with 1 to 4 records, 2.5
on average, and leaves 10% of trace cycles empty, so it brings 2.25 records
per trace cycle, or 1,688 per 1,000 core cycles at 600 over 800 MHz. The
measured 1,680 matches that to within 0.5%. The lanes take 4 records a cycle
without bank conflicts and the trace stream can carry 3 per core cycle, so
both sit well above it. Bank conflicts and retag holds would show as a
backlog in the FIFO and a lower rate than the driver's, which the figure
does not show. Their cost appears only in the peak phase, where the driver
packs four banks into every beat (5,568 records in full groups over 1,392
cycles).

The latency probes saw the fourth mismatch of a beat at most 14 core cycles
after its acceptance at every seed. At seed 1 the closest was 0.553 ns inside
the bound (``logfull``), and over all seeds 0.223 ns (``races``, seed 3). At
seeds 10 and 12 one probe of ``races`` met the urgent visits after a tick in
every bank that it used, and its four mismatches came out 0.375 ns (seed 10)
and 0.119 ns (seed 12) past the bound of Checks, inside the cycle that Latency
probes allows. In no run does a read land three cycles after an update of its
word, because that is the update's write cycle.

The directed cases gave the following over seeds 1 to 7.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - reads behind a pause
     - 2 tick steps in the 193 or 194 cycles between the samples, against
       12 with the tick running. The bound added 205 to 209 cycles to the
       scrub's row (1,509 to 1,513 cycles in all, against 1,304), and the
       scrub was seen stopped 794 to 834 cycles after the last beat with a
       tag update, 676 to 719 cycles before the bound
   * - lone STATUS reads
     - answered 15.4 to 16.6 ns after acceptance, against a bound of 19.6 ns
   * - SEED while paused
     - 119 to 128 requests compared, all equal. At seed 3 all 32 beats were
       also equal slot by slot. At the other seeds none was, because the
       packing started at another agent in the two recordings
   * - starved bank
     - 149 or 150 updates in 320 cycles before the records were sent, 200 in
       the 400 cycles of the wait, and the answer 12 or 13 cycles after
       ``stim_ready`` fell
   * - lone entry at the wrap
     - found after six bursts, and the retag under load in the second try,
       on one or two granules of bank 3
   * - stop cases
     - the last stimulus beat 1 cycle after a stopping mismatch was on
       ``log_data`` and 0 cycles after one beside a write of 0, and 18 to 26
       mismatches of beats issued before a logged stop came out after it
   * - races after a stall
     - 20 certain races at every seed

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The figures below come from the sign-off of run r43, ``make signoff`` on a
clean checkout of release 1.5, and equal those of the record run r42. Line and branch coverage of the
twelve runs, as the sign-off coverage check measures it, is 100% of lines
(810 of 810) and 99.71% of branches (344 of 345). The branch not taken is the
clamp of the scrub's due count at 8 in ``mtx_shadow_bank``, which the urgent
visits keep the count from reaching (Hondara-MTX specification, Scrub).

The mutation analysis catches 28 of 30 mutants drawn over all modules and 19
of 20 in control logic. Seven mutants in the agents and the generator are
caught by the generator predictor at the first beat that differs. Among them
are the three that survived release 1.2's draw and are drawn again: agent 6
keeps one tag in every request, one bit of a pool pointer of agent 4 is not
loaded by a seed load, and agent 1's draw right after a retag picks the
pointer as it was before the retag. The first two fail at the first beat of
``reset_trace`` and the third at its beat 502::

    run reset_trace: generator prediction, beat 1, slot 0, granule: expected c0, actual e0 (...)

Two mutants are caught by the time limit rather than by a failed run: a
lane grant held at 0, which stalls dispatch, and an inverted clock at the
decoder's root gate, which garbles the first answers. With the same two
changes made by hand, both runs report errors in the team's simulator and go
on to the watchdog at 400 us, and the sign-off's build is stopped at its time
limit before that.

None of the three survivors changes a port, and the proof left each
undecided.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port shows it
   * - bit 6 of bank 5's SRAM row inverted in every access outside the
       initialization sweep
     - the sweep writes zeros to all 256 words, and every later read and
       write-back of the bank uses the same inverted row, so the memory holds
       the same words under other addresses. The twelve runs also pass with
       this inversion in all eight banks
   * - bank 3's term of the check-path gate enable held at 1
     - it only keeps that gate open. While the original enable is low, every
       register below the gate loads its own value or one that nothing reads
       before it is loaded again. The closed gates of the idle state are not
       visible at the ports
   * - bank 6's read row loaded in every cycle instead of only behind a
       request
     - the issue stage's row changes only with a request, so the read row
       takes the value that it already holds. Where a core reset falls
       between the two, the row differs only until the next read, and it is
       compared only for forwarding from the write stage, which is empty then

Not covered
~~~~~~~~~~~

The bench does not see the scrub, so it checks the scrub only through its
effect at the ports (windows that close, no window that reopens at the wrap,
STATUS bit 2 in the idle state). A record whose read falls near an update, or
whose age falls near the window edge, is accepted with either class, and the
counts above show how often. The answer buffer's depth and the block's cycle
count offset are not given by the interface document and are estimated. The
wrap run uses one granule in each bank, and the checks go to the banks whose
granule took exactly one retag. The bench tries up to eight bursts for six
such banks and goes on with fewer, failing only when there is none. Scan
inputs are held at 0.

The exact stop and the cycle count of a mismatch that went straight are
taken from the ports alone: a mismatch first on ``log_data`` after a cycle
with ``log_valid`` low, with fewer than 12 mismatches shown and fewer than
64 held cycles in the last 512 cycles. The ring starts once more than 12
mismatches wait inside, which the ports do not show, so a burst of
four-mismatch beats after a quiet stretch can put a beat read back from the
ring in that place. The bench then fails a correct design (design review,
row 71). The twelve runs do not produce the case.

The window rule is checked only over the part of a run after its round-trip
figure was last cleared, and not in ``wrap`` and ``stall``.

The starved bank is checked with a read queued behind the record, as in the
interface's case of a pause written behind it. With nothing behind the record
the tick runs, the scrub goes ahead of the updates after the next tick, and
the record takes the slot that this frees, so it is judged within about one
tick while ``stim_ready`` stays high. The table of Hondara-MTX interface,
Where requests meet, does not state this case, and the bench does not check
it.

The dispatch estimate does not model the scrub's urgent visits, because
the bench's tick model does not place the tick steps to the cycle. After a
resynchronization its prescaler phase can be several cycles off. Where every
bank's scrub runs and tag updates take a bank in every second cycle, the
urgent visit after a tick delays a lane record by a cycle, and each delay
can make it meet the next update or its write. The estimate then falls
behind by more than the 6 cycles of the read tolerance. ``pause`` at seed 11
fails this way in its ``logged`` stop case at W 32 (a load of agent 5 read
8 cycles after its estimate, after an update of its granule, and the block
counted it as a race). The run is a known miss and passes with
``+order_late=7``. An urgent visit placed after every tick step of the model
was tried in two forms. With a bank's scrub taken as running from its first
update on, that run passed, but visits of scrubs that had stopped moved the
tick model in ``wrap`` by up to 49 ticks, and ``backpressure``, ``wrap`` and
``pause`` sent other traffic at seed 1. With the scrub taken as running only
within the bound of the idle state after the bank's last update, the model's
tick step fell several cycles after the block's and the run still failed.

The latency check lets a record of a probe wait for one urgent scrub visit,
but not for the write of a scrub visit that closed an entry. Such a write
takes its bank for a cycle as well (Hondara-MTX specification, Crossbar) and
is not named in the interface's Latency section, so a probe that meets one
can fail a correct design. None did in the twelve runs at seeds 1 to 16.

The generator predictor still accepts a range of edges where the ports
leave one open. A write whose answer waited behind a held beat or an older
answer may act at any edge from 6 cycles after its record was accepted to
3 edges before the answer. The interface narrows the first case to the edge
2 before the held beat's first cycle, which the bench does not apply,
because a candidate keeps the edge of a write only while an answer could
still place it exactly. A stop on a mismatch that waited in the queue or
passed through the log ring, and a stop on a dropped mismatch, may act at
any edge of the span above, since the ports do not show how long the
mismatch waited. A beat with a tag update may wait for any number of cycles
while the scrub of its bank may be running (Generator predictor), because
the scrub can then take the slot unseen. The bench takes a scrub as stopped
only after a STATUS read in the idle state, although a scrub also stops
whenever a pass finds nothing open. The release edge is
the eighth or ninth core edge after ``core_rst_n`` is seen high in the
bench. The interface allows the tenth as well, which needs a trace clock
whose phase drifts against the core clock; the bench's clocks keep a fixed
ratio and phase, so it does not produce that case and accepts only the
eighth and ninth. The bench tells the two apart by the rise of ``obs_ready`` where they fall in
different trace cycles, and otherwise accepts both for the answer after the
sweep and for the cycle count. Where the first beat after a reset is not a
configuration record, as after power on and in most resets of
``reset_core``, only the lower bound of the sweep is checked. A write of
GRANULES or a second SEED during the fill after a SEED, and SEED written
while both registers hold a beat, are predicted by the model but no run
produces them on purpose. SEED written while the generator runs is checked
by the predictor alone, because the bench's sequence check accepts a
restart at sequence number 0 in any beat.

Running
-------

``tb/sim.f`` lists the RTL in the order of ``design.json``, the two kit models
of the local runs (``tb/models/icgx2.sv`` for the clock gate cell and
``tb/models/fakeram_256x64.sv`` for the SRAM macro, whose write replaces the
word) and the bench. The sign-off bench check brings its own models. CI runs
it with the coverage and mutant checks on the sources alone::

    signoff run signoff/hondara_mtx.toml --only lock,design,bench,coverage,mutants

A local build with the options of that check::

    verilator --binary --timing --top-module hondara_mtx_tb --timescale 1ns/1fs \
      -Wno-fatal --x-initial unique --x-assign unique -f tb/sim.f
    obj_dir/Vhondara_mtx_tb +test=races +period_ns=1.25

A failing run also exits with status 0, so a script must take the result
from the ``BENCH PASS`` or ``BENCH FAIL`` line. ``make bench`` does so: it
builds the bench once in the simulator's Verilator-compatible mode and runs
the twelve runs of a design description (``BENCH_DESIGN``, ``design.json`` by
default, ``design_1ghz.json`` for the 1 GHz grade) with ``+period_ns`` of its
core clock, and fails on a ``BENCH FAIL`` line, a missing ``BENCH`` line, a
last line other than ``BENCH PASS``, error text, a non-zero exit or a
time-out (``tests/run_bench.py``; ``make bench-test`` feeds it bad outputs).
CI runs it at both grades. The same file list runs in the team's four-state
simulator (Tools, Steps), which gives the same traffic as Verilator.

``+test=NAME`` selects one of the twelve runs, or ``saturate`` for the
counter cases alone. A run also takes these plusargs.

.. list-table::
   :header-rows: 1

   * - plusarg
     - effect
   * - ``+seed=N``
     - seed of the bench's random numbers and of the SEED values written
   * - ``+inject=N``
     - inverts N per mille of all outcomes, overriding the run's own share
   * - ``+debug``
     - prints every answer, mismatch beat, tick resynchronization and COUNT
       range, and the first agents of each SEED recording
   * - ``+watch=G``
     - prints every update, application, beat and verdict of granule G
   * - ``+tick_band=N``, ``+order_early=N``, ``+order_late=N``
     - change the tolerances
   * - ``+watchdog_us=T``
     - watchdog time in microseconds
   * - ``+hold_forms=N``
     - the parts of the held-dispatch case in ``races``, by bits: 1 the reads
       one to a beat and the races, 2 the empty beats, 4 their variants (7,
       all, by default)

Cycle-exact traffic
~~~~~~~~~~~~~~~~~~~

The block is fully synchronous, so a run must give the same beats in the same
cycles at either grade's period and in either simulator. Every run prints a
line ``DIGEST stim H N obs H N log H N answer H N``, in which H is a 64-bit
hash of the N beats taken or given at the port, each with its cycle (the trace
cycle on ``obs``, the core cycle on the others). The twelve runs print the
same line at 1.25 ns and 1.0 ns, in Verilator with the sign-off's options at
either seed and in the four-state simulator. ``workload`` then measures a
longest round trip of 49.8 cycles at both grades on release 1.8's block
(58.8 on release 1.7's), within the 64 that its W 10 and PRESCALE 16 allow,
a peak of 4,000 and a sustained figure of 1,680 checks per 1,000 cycles.

The bench counts time in units of one ten-thousandth of the core period,
125 fs at 1.25 ns and 100 fs at 1.0 ns. Its precision of 1 fs holds a unit
exactly at both grades, and every delay, time stamp and deadline is a whole
number of units, compared as an integer. A test step acts 2 units after the
edge that it waits for, and a wait that would end in the time step of an edge
ends 2 units later. Fixed margins were converted at 1.25 ns (0.05 ns is 400
units and 0.01 ns is 80), and the 0.05 ns added to a reset pulse became 500
units, so that no pulse is shorter than before at either grade. The FIFO model
counts the core edges after a trace write without the 1 ps margin that it had,
because the two clocks never meet.

The bench's traffic used to differ between the grades and between the
simulators for the causes below. Each was removed where it arose.

.. list-table::
   :header-rows: 1

   * - cause
     - effect
     - fix
   * - the trace clock started after a fixed 0.311 ns
     - its phase against the core clock was another at each period
     - 2,489 units
   * - the trace half period of 666.4 ps at 1.0 ns was rounded to the 1 ps
       precision
     - the trace clock ran at 1.332 ns (the sign-off's clock probe of run r48
       measured 1.332000) and drifted against the core clock
     - 6,664 units at 1 fs precision
   * - the power-on sequence started after a fixed 1 ns
     - at 1.0 ns the first trace edge came before it, so the trace cycles and
       the traffic shifted
     - a start 2 units after time zero
   * - fixed terms of 0.05, 0.01 and 0.001 ns in delays and deadlines,
       quarter periods rounded to 1 ps, and comparisons of real times that
       are equalities in exact arithmetic
     - a margin or a rounding took in other edges at each period
     - whole units, compared as integers
   * - test steps resumed on an edge and wrote the reset pins, knobs such as
       ``stim_hold`` or the observation queue in the edge's time step
     - the order in which a simulator ran them against the bench's clocked
       processes and the block's flip-flops set the traffic. With only this
       cause left, every run differed between the simulators
     - act 2 units after the edge
   * - ``reset_both`` forks both reset pulses, and the trace pulse reads
       ``core_rst_n``
     - whether it sent a STATUS read depended on the branch that ran first
     - the trace pulse waits for ``core_rst_n`` to fall
   * - several random draws in one expression or argument list
     - the simulators evaluate operands and arguments in orders of their own,
       so a beacon or crafted record took other fields
     - one draw a statement, in the order of the text
   * - a conditional expression between two functions that draw random
       numbers, in the latency probe
     - Verilator called both functions
     - an ``if`` statement

The cell models were checked as well. With the clock gate model of the
sign-off's build in place of the local one, every digest is the same in both
simulators. The SRAM model's unknown read data after a cycle without a read
reaches no port, since the digests do not depend on the seed that sets its
value in Verilator. Every array of the bench is set at time zero, so no start
value of a simulator enters the traffic.

Only with ``+verilator+rand+reset+2``, which the sign-off's bench check does
not use, does the ``log`` digest of ten runs depend on the seed. The mismatch
beat of a record that needs no bank then carries in bits 31:16 the entry of a
bank's merge register that no reset clears and that no read of that bank has
loaded yet. The field means nothing for such a record, and the bench does not
check it. Every other bit of every beat is the same.
