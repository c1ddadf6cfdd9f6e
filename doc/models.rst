Hondara-MTX models
==================

Three models stand beside the RTL. A Python model gives the behaviour of the
whole block record by record and is the reference for the testbench's rule
functions. Two Murphi models, checked exhaustively with Rumur, cover what a
simulation reaches only by chance: the protocol between the agents, the fabric
and the verdict, and the pipeline of one shadow bank. All three follow the
rules in Hondara-MTX interface (Shadow and verdict) and the shadow bank and
scrub in Hondara-MTX specification.

Reference model
---------------

``model/mtx_model.py`` is plain Python 3.11 with no packages beyond the standard
library. Its rule functions work on single entries and are the ones that the
verdict vectors are made from.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``window_flags(entry, tick, window)``
     - ``inwin``, ``multi`` and ``open``
   * - ``verdict(entry, tick, window, op, tag, fault)``
     - the verdict class, 0 to 4
   * - ``update_rule(entry, tick, window, tag)``
     - the entry after an update issued at ``tick``
   * - ``scrub_rule(entry, tick, window)``
     - the entry after a scrub visit at ``tick``

The class ``MtxModel`` takes events in stream order: an update issued at a
tick, an observation beat dispatched at a tick, a configuration record, a core
reset and the state of ``log_ready``. It returns the counters, the register
values and the beats that leave on ``log_data``. Ticks are absolute and may
not go back between resets.

The model covers dispatch from the two oldest beats in groups of ``LANES``,
with empty and reserved records dropped, a configuration record ending its
group and completions discarded while the block is not armed. It judges the
records of a group in the order of their bank grants, then in lane order. The
shadow takes every update when it is issued, and each bank has its own scrub
with a pointer, the update and found flags, and four word visits a tick. The
model keeps the 40 verdict counters, DROPPED, LOGGED, DISCARDED, PEAK_CHECKS
and PEAK_CYCLES as 16-bit counters that stop at 0xFFFF and set their flags,
which it reads in SATURATED_0 to SATURATED_2. The peak pair stops as one,
and a full group adds its records to PEAK_CHECKS in its first cycle, as
dispatch does. Mismatches pass through the queue of 16,
the ring of 512 and the output register, and configuration answers go ahead of
queued mismatches.

The model is not cycle-accurate. A group without bank conflicts takes one
cycle, each tick adds PRESCALE cycles, and beats given at one tick are taken
as a backlog in the FIFO. The cycle count in bits 7:0 of a mismatch beat is
therefore an estimate and must be masked in comparisons. DROPPED and LOGGED
are exact when the ring and queue fill because ``log_ready`` is low, and
estimated in a burst that outruns the ring's writes. The tick stalls and
the answer buffer are not modelled. For the completion of a
tag update, the shadow fields of its mismatch beat hold the granule's current
entry, which the RTL does not promise. The scrub takes the finding of every
visit into its pass decision. A completion directly behind the CONTROL write
that sets ``run`` is judged, as stream order requires, although dispatch may
form its group before the write takes effect.

Changing WINDOW can make a verdict depend on when the scrub visited an entry,
because an entry closed under a short window stays closed when the window
grows. The model visits at the slowest rate that the specification allows.

``tests/test_model.py`` holds 163 pytest cases, which run in about two
seconds (``make model-test``, and the first step of CI). One of them,
``test_same_tag_update_reordered``, repeats the same-tag update of the last
section. Twenty cases cover the counter rules of Hondara-MTX interface,
Counters: steps that cross or end on 0xFFFF, the flag positions, reads and
writes among the records of a group, the peak pair, writes to the flag
registers and the core reset. Release 1.2 added them and changed one case
that expected the wrap, and release 1.1's model fails 21 of them. Release
1.4 added 21 cases for CONTROL bit 1 (Hondara-MTX interface, Stopping on a
mismatch).

Generator
~~~~~~~~~

``Generator`` in the model is cycle-accurate at the generator's ports. It
takes ``run``, initialization done, MIX, GRANULES, AGENTS, writes of SEED,
``stim_ready``, the shadow update grant and the core reset at each clock
edge, and gives ``stim_valid`` and ``stim_data`` with every agent's LFSR,
pool, sequence number and proposal. It follows Hondara-MTX interface,
Generator, and was written from that text alone. ``beats`` drives it beat by
beat where timing does not matter.

Its 76 cases check the LFSR taps, the word step and the period of 65,535,
the seed keys and the load of 1 for a zero word, the fill under GRANULES,
every field of a draw for chosen words and MIX values, the draw beside a
packed retag of the same entry, the pool after each op, the rotation of the
first agent, the exclusion of a second update, beat sizes 1 to 4, disabled
agents, sequence numbers, back-pressure, the update beat's wait for an
empty output register, pause and restart, SEED while paused and while
running, and the core reset. Twelve broken copies of the model (a wrong
tap, a word step of 15 shifts, no draw beside a retag, no rotation, no
update exclusion, the wrong word for a retag's granule, sequence numbers
kept across a load, proposals kept over a pause, an update beat that moves
as the output's beat leaves, the grant ignored, a fill without GRANULES and
a zero start word) each failed at least one of them.

Verdict vectors
~~~~~~~~~~~~~~~

``model/make_verdict_vectors.py`` writes ``tests/cases/verdict_vectors.hex``,
2,048 vectors of 84 bits, one per line as 21 hex digits, for
``$readmemh`` into ``logic [83:0]``. About 1,000 are corner cases, taken over
windows of 1, 2, 3, 16, 47 and 48 ticks and over ages at and around the window
edge and the wrap. The rest are random. The seed is fixed, so the file is
reproduced exactly, and a test checks that it is current.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 83
     - 0
   * - 82
     - ``inwin``
   * - 81
     - ``multi``
   * - 80
     - ``open``
   * - 79:64
     - entry before: C 79:76, R 75:72, F 71, S 70:64
   * - 63
     - 0
   * - 62:56
     - tick
   * - 55
     - 0
   * - 54:48
     - window W, 1 to 48
   * - 47:44
     - pointer tag P, also the new tag N of the update
   * - 43:42
     - 0
   * - 41:40
     - op
   * - 39:37
     - 0
   * - 36
     - fault
   * - 35
     - 0
   * - 34:32
     - expected class
   * - 31:16
     - expected entry after an update with new tag P issued at this tick
   * - 15:0
     - expected entry after a scrub visit at this tick

Protocol model
--------------

``model/protocol.m`` checks that no mismatch is ever logged while the fabric
reports correct outcomes. One granule is shared by three requests in flight,
with three tags. An agent issues a load or store with any pointer tag, or an
update with any new tag. The shadow takes the update in the step in which
its beat reaches ``stim_data``. The fabric takes beats in issue order, applies
requests to its own tag memory in any order and returns completions in any
order. The verdict judges each completion against the shadow with the window,
flag and scrub rules.

Time is counted in ticks. Every request is judged within one tick of issue,
and the window is three ticks, which is the window rule stated in ticks. The
tick stands still while a beat waits on ``stim_data``. The scrub may close an
ended window at any time and must close it before its age wraps at six
ticks.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - no completion of a load or store is judged a missed or false fault,
       and no tag update completes with a fault
   * - order
     - the fabric receives the updates in the order in which the shadow took
       them
   * - deadlock
     - Rumur's deadlock detection, and an error for any message that its
       state does not expect

The model leaves out dispatch, counters, the log, configuration writes,
resets, other granules and all timing below a tick.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` follows one shadow bank cycle by cycle. It contains
the crossbar rule for the bank, the SRAM, read register, merge with forwarding
from the write stage and the post-write register, and the write stage. The
update port, one lane record and the scrub compete for each cycle, with the
scrub's pointer, update and found flags, due count and urgency. The crossbar
grants nothing while the write stage is valid. Each merge is compared with a
reference memory that applies every request atomically and in grant order.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - every merged word, and so every lane read, equals the reference, and
       a scrub visit writes exactly when the reference entry changes
   * - order
     - the word that a request merges from holds every request granted
       before it, so updates apply in grant order
   * - port
     - nothing is granted in a cycle in which the SRAM writes
   * - scrub stop
     - a stopped scrub leaves no entry with an ended window still open
   * - rate
     - the due count never saturates while the scrub runs
   * - requests granted
     - from every state, the lane record and the update port can both be
       granted (liveness), with Rumur's deadlock detection

Two sizes are run: two rows of one entry, which exercise the row compare of
the forwarding, and one row of two entries, which exercise forwarding of a
whole word. Both use two tags, two ticks and a window of one tick. The
scrub's time base is at half scale, with 4 cycles and 2 visits a tick, an
urgent request from a due count of 2 and a limit of 4, keeping the two slots
of an urgent visit against the cycles of a tick. The model leaves out the
initialization sweep, the verdict and return path, other banks, changes of
WINDOW and the 66-tick visit bound, which needs the full 256 words.

Runs
----

``model/run_models.sh`` builds each model with Rumur for four threads,
compiles it with ``gcc -O2 -mcx16`` and runs it in ``build/model/``. It fails
if a model finds an error or runs for more than five minutes, and it leaves
each trace in the model's log. As the interface and specification were first
written, all three runs stopped on counterexamples within a second, which the
last section describes. With the specification as it now stands they pass:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - protocol
     - 2,754,156
     - 9,881,616
     - 10 s
   * - bank, two rows of one entry
     - 4,092,060
     - 10,093,748
     - 42 s
   * - bank, one row of two entries
     - 4,175,940
     - 10,300,652
     - 42 s

The whole script takes about two minutes with compilation. At the full
scrub time base of 8 cycles a tick, the run with one row of two entries
explored 20,584,560 states in 283 s, most of it in the liveness check, and
the run with two rows did not finish in 290 s.

Decisions
~~~~~~~~~

Agents are not told apart in the protocol model, because the verdict never
reads the agent or sequence fields. The three requests are a symmetric set,
and a load stands for a store and a retag for a tag-store write. The shadow
entry holds its age rather than a stamp and a tick.

The bank model reads the SRAM word into the read register one edge after the
grant. This is exact because nothing is granted while a write is pending,
which the port check confirms. The post-write register keeps only its row,
because its word is the one that the SRAM took at the same edge. The
reference memory is applied at the merge, which visits requests in grant
order, and so gives the same words as one applied at the grant. Tags are a
symmetric set, and the window is a constant, since the merge reads it in its
own cycle.

The specification does not say when the scrub decides on another pass or
what happens to the due count when the scrub stops. The model decides at the
grant of the last word, where the pointer wraps, sets the found flag at each
visit's merge, and starts the due count at 0 whenever the scrub starts.

Changes the models called for
-----------------------------

Each of the three cases below changed the specification and is a row of the
design review table.

An update to the tag that the shadow already held opened no window. When a
closed entry with tag 0 was updated to 0 and then to 1 within a round trip,
the fabric could apply 1 first and end at 0, while the shadow held C = 1,
R = 0 and F = 0. Once the window closed, a load with tag 0 that did not
fault was judged a missed fault. The last row of the update table now sets F
to 1 when N equals C. The protocol model found this case at once, and the
reference model's test ``test_same_tag_update_reordered`` repeats it.

The scrub decides on the next pass at the grant of word 255, before the
visits of words 254 and 255 have merged. When an update to one of those
words was still in its window at its last visit, the found flag was set after
the scrub had stopped, and the entry reopened when its age wrapped. The bank
model found this with a single update. A visit that leaves an entry open now
sets the found flag and starts the scrub again if it has stopped, and the due
count starts at 0 whenever the scrub starts.

The stamp and the verdict tick are whole ticks, which costs up to one tick.
With PRESCALE 16 and a round trip of 100 cycles, a window of 14 satisfied the
first window rule (224 cycles against 216), yet a load that raced a retag
issued in the last cycle of a tick was judged at an age of 14 and counted as
a false fault. The rule now requires (W - 1) times PRESCALE to be at least
twice the round trip plus 16 cycles.

An uncertain entry does not set the found flag, because no visit can close
it, and counting it would keep the scrub running for as long as such an
entry exists. The bank model follows that rule, and its check that a stopped
scrub leaves every entry closed or uncertain holds with it.
