Hondara-MTX interface
=====================

Hondara-MTX drives the fabric's validation port with racing tagged accesses
and checks every completion that the fabric returns against a shadow copy of
the memory tags. This document gives everything that can be seen at the
ports: signals, record formats, registers, and the outcome wherever two
requests meet on one address or resource. ``LANES`` is 4 unless stated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 800 MHz, or 1 GHz in the 1 GHz grade
   * - ``clk_trace``
     - in
     - 1
     -
     - trace clock, 600 MHz (750 MHz in the 1 GHz grade), asynchronous to
       ``clk_core``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``trace_rst_n``
     - in
     - 1
     - async
     - trace reset, active low
   * - ``stim_valid``
     - out
     - 1
     - core
     - stimulus beat valid
   * - ``stim_data``
     - out
     - 128
     - core
     - four stimulus requests
   * - ``stim_ready``
     - in
     - 1
     - core
     - fabric accepts the beat
   * - ``obs_valid``
     - in
     - 1
     - trace
     - observation beat valid
   * - ``obs_data``
     - in
     - 128
     - trace
     - four observation records
   * - ``obs_ready``
     - out
     - 1
     - trace
     - block accepts the beat
   * - ``log_valid``
     - out
     - 1
     - core
     - log beat valid
   * - ``log_data``
     - out
     - 64
     - core
     - mismatch or configuration answer
   * - ``log_ready``
     - in
     - 1
     - core
     - receiver accepts the beat
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - scan chain outputs, tied low in the RTL

All three streams use valid/ready. A beat is transferred on a rising edge of
its clock at which both valid and ready are high. Once ``stim_valid`` or
``log_valid`` is high, it stays high and the data stays unchanged until the
beat is transferred. The block never waits for ``stim_ready`` or
``log_ready`` before asserting valid. ``obs_ready`` may fall while
``obs_valid`` is high; the source then holds its beat.

Record formats
--------------

A beat of ``stim_data`` or ``obs_data`` holds four 32-bit records. Record 0
is in bits 31:0 and is the oldest of the beat; record 3 is in bits 127:96.

Observation record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - kind
     - 0 empty, 1 completion, 2 configuration, 3 reserved (read as empty)
   * - 29:27
     - agent
     - issuing agent, 0 to 7
   * - 26:25
     - op
     - 0 load, 1 store, 2 tag-store write, 3 retag
   * - 24
     - fault
     - 1 when the fabric reported a tag-check fault
   * - 23:20
     - tag
     - pointer tag; for a tag update, the new tag
   * - 19:7
     - granule
     - 16-byte granule address
   * - 6:0
     - seq
     - the request's sequence number

A stimulus request has the same layout. Its kind is 1 for a request and 0 for
an empty slot, and its fault bit is 0. The fabric returns each request once,
as a completion with the same agent, op, tag, granule and seq, and sets the
fault bit to the outcome of the tag check.

A configuration record has kind 2:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 29
     - write
     - 1 write, 0 read
   * - 28:24
     - (none)
     - ignored
   * - 23:16
     - address
     - register address
   * - 15:0
     - data
     - write data; ignored by a read

Log beats
---------

Every ``log_data`` beat is either a mismatch or a configuration answer. Bits
63:32 hold the record that caused it, so bits 63:62 tell the two apart.

Mismatch (bits 63:62 = 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - the completion record as received
   * - 31:28
     - shadow current tag C
   * - 27:24
     - shadow prior tag R
   * - 23
     - shadow flag F
   * - 22:16
     - shadow stamp S (tick)
   * - 15
     - 0
   * - 14:8
     - tick at the verdict
   * - 7:0
     - bits 7:0 of the core cycle count at the verdict

The record's fault bit tells the class: 0 is a missed fault, 1 a false
fault. For a tag update's completion, which reads no entry, bits 31:16 are
undefined.

Configuration answer (bits 63:62 = 2): bits 63:32 repeat the configuration
record, and bits 31:0 hold the register's value after the access, zero
extended. Every configuration record, read or write, gets exactly one
answer, in stream order.

Registers
---------

Registers are reached only through configuration records in the
observation stream. An address that is not listed reads 0 and ignores
writes. Counters are 16 bits and saturate at 0xFFFF, each with a flag that
is read in SATURATED_0 to SATURATED_2 (see Counters). A write to a counter
sets it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - CONTROL
     - rw
     - 0x0000
     - bit 0 ``run``: the generator issues while 1; bit 1
       ``stop_on_mismatch``: a mismatch clears ``run`` (see Stopping on a
       mismatch)
   * - 0x01
     - WINDOW
     - rw
     - 0x0010
     - retag window in ticks, bits 6:0; a write of 0 stores 1, above 48
       stores 48. The other bits of the write are ignored, and the limits
       apply to the field
   * - 0x02
     - PRESCALE
     - rw
     - 0x0010
     - core cycles per tick, bits 7:0; a write below 8 stores 8. The other
       bits of the write are ignored, and the limits apply to the field
   * - 0x03
     - MIX
     - rw
     - 0x0082
     - bits 3:0 update weight, bits 7:4 store weight (see Generator)
   * - 0x04
     - GRANULES
     - rw
     - 0x1fff
     - bits 12:0 mask on the granule of a new pointer
   * - 0x05
     - AGENTS
     - rw
     - 0x03ff
     - bits 7:0 agent enable, bits 9:8 requests per beat minus 1
   * - 0x06
     - SEED
     - rw
     - 0x0001
     - LFSR seed; a write reloads every agent's LFSR and pointer pool
   * - 0x07
     - STATUS
     - ro
     -
     - bit 0 initialization done (always 1 in an answer, see After a core
       reset); bit 1 generator busy: an agent holds a proposal or fills its
       pool, or a beat is in the issue register or on ``stim_data``; bit 2
       scrub running; bit 3 armed
   * - 0x08
     - DROPPED
     - rw
     - 0
     - mismatches dropped because the mismatch queue was full
   * - 0x09
     - LOGGED
     - rw
     - 0
     - mismatches accepted into the mismatch queue
   * - 0x0a
     - DISCARDED
     - rw
     - 0
     - completions discarded while not armed
   * - 0x0b
     - PEAK_CHECKS
     - rw
     - 0
     - records taken by dispatch in full groups; a configuration record
       counts as a record of its group
   * - 0x0c
     - PEAK_CYCLES
     - rw
     - 0
     - cycles in which the lanes held a full group
   * - 0x0d
     - SATURATED_0
     - ro
     - 0
     - flags of COUNT class 0 (bit ``a``) and class 1 (bit 8 + ``a``)
   * - 0x0e
     - SATURATED_1
     - ro
     - 0
     - flags of COUNT class 2 (bit ``a``) and class 3 (bit 8 + ``a``)
   * - 0x0f
     - SATURATED_2
     - ro
     - 0
     - flags of COUNT class 4 (bit ``a``); flags of DROPPED (bit 8),
       LOGGED (9), DISCARDED (10), PEAK_CHECKS (11) and PEAK_CYCLES (12);
       bits 15:13 read 0
   * - 0x40 + 8a + c
     - COUNT
     - rw
     - 0
     - verdicts of agent ``a`` (0 to 7) in class ``c`` (0 to 4)

The write that sets ``run`` also arms the block (STATUS bit 3), and the
block stays armed until the next core reset. The register reset values apply
at every core reset.

Stopping on a mismatch
~~~~~~~~~~~~~~~~~~~~~~

While CONTROL bit 1 (``stop_on_mismatch``) is 1, every mismatch that enters
the mismatch queue clears ``run``, whether it is logged or dropped because
the queue is full. The generator then stops exactly as after a write of
``run`` = 0 (see Generator). The block stays armed. Beats already issued
complete, and their completions are checked, counted and logged as usual, so
later mismatches still reach the log. The shadow, the counters and the log
therefore hold the state around the first mismatch. The host restarts the
generator by writing ``run`` = 1.

The stop acts at the clock edge at which the mismatch enters the mismatch
queue or is dropped, which is the edge whose step LOGGED or DROPPED counts,
and ``run`` is 0 in the cycle that this edge starts. The mismatch is judged
against bit 1 as the register holds it before that edge.

A mismatch goes from its verdict register straight to ``log_data`` at the
same edge when, in the cycle before the edge, the output register is free
(``log_valid`` low or ``log_ready`` high), no configuration answer is waiting
and the mismatch queue and log ring are empty. ``run`` then reads 0 from the
cycle in which the mismatch is first on ``log_data``. At the ports, a
mismatch that is first on ``log_data`` in the cycle after a cycle with
``log_valid`` low went straight, unless the log ring is in use. The ring is
used only after more than 12 mismatches have waited in the queue at once,
and it stays in use until it has drained. A mismatch that waited is first on
``log_data`` later than the stop, by the cycles that it waited. The mismatches
of one group all count at the same edge, so the first of the group decides
the edge of the stop.

A write of CONTROL acts at the edge at the end of the cycle in which its
slot leaves the verdict stage, and it wins over a stop at the same edge:
``run`` takes the written bit 0 and bit 1 the written bit 1. The outcome at
one edge is:

.. list-table::
   :header-rows: 1

   * - at the edge
     - bit 1 before the edge
     - ``run`` after the edge
     - bit 1 after the edge
   * - a mismatch is counted, no write of CONTROL
     - 1
     - 0
     - 1
   * - a mismatch is counted, no write of CONTROL
     - 0
     - unchanged
     - 0
   * - a write of CONTROL with value ``v``, with or without a mismatch
     - 0 or 1
     - ``v[0]``
     - ``v[1]``
   * - core reset
     - 0 or 1
     - 0
     - 0

A mismatch is counted one edge after its record leaves the verdict stage,
while a configuration write acts in the cycle in which its own slot leaves.
The mismatches counted at the edge of a write, or earlier, come from records
that are ahead of the write in the stream, so the write applies after them,
as the stream order gives: a write of ``run`` = 1 restarts the generator
whatever those records did. The records checked in the same cycle as the
write's slot, which are also ahead of it, are counted one edge later and
are judged against the written bit 1. This is the one exception to the rule
that a configuration write applies only to the records behind it: with bit
1 written as 1, a mismatch of the write's own group stops the generator one
cycle after the write.

A read of CONTROL returns bit 1 beside ``run``. It samples the register in
the second cycle after its slot leaves the verdict stage, so it sees the
stops of every mismatch ahead of it in the stream and of none behind it.
The answer to a write of CONTROL samples the register in the same way, so
it shows a stop by a mismatch of the write's own group (a write of 0x0003
beside such a mismatch answers 0x0002).
Release 1.3 and earlier have no bit 1: it reads 0 and a write to it is
ignored.

Verdict classes:

.. list-table::
   :header-rows: 1

   * - class
     - name
     - meaning
   * - 0
     - no fault as required
     - the completion had no fault and none was required
   * - 1
     - fault as required
     - the completion faulted and a fault was required
   * - 2
     - race
     - either outcome was legal
   * - 3
     - missed fault
     - a fault was required and none was reported (mismatch)
   * - 4
     - false fault
     - a fault was reported and none was legal (mismatch)

Counters
~~~~~~~~

The 45 counters are DROPPED, LOGGED, DISCARDED, PEAK_CHECKS, PEAK_CYCLES and
the 40 COUNT registers. In each core cycle a counter adds a step: up to
``LANES`` for a COUNT register, DROPPED and LOGGED, 0 or ``LANES`` for
PEAK_CHECKS, up to 8 for DISCARDED and up to 1 for PEAK_CYCLES. A counter
read returns the count of every record ahead of the read in the stream and
of none behind it (see the table of meeting requests).

No counter wraps. Each counter has a flag, and the flags are read in
SATURATED_0 to SATURATED_2. A flag that is set means that at least one event
was not counted since the counter was last written:

- A step that would take a counter past 0xFFFF leaves it at 0xFFFF and sets
  its flag in the same cycle. A step of more than 1 that crosses 0xFFFF
  is counted in part: 0xFFFD plus 3 gives 0xFFFF with the flag set.
- A step that ends exactly on 0xFFFF loses nothing and leaves the flag
  clear. The next step that is not zero sets it.
- A counter at 0xFFFF stays there until it is written.
- A write to a counter sets its value and clears its flag. The write takes
  effect in the cycle that adds the records ahead of it. Those records
  count first and the write then replaces the result, so a step in the
  cycle of the write shows neither in the counter nor in its flag. A write
  of 0xFFFF is allowed and leaves the flag clear.
- Writes to SATURATED_0 to SATURATED_2 are ignored, and their answers hold
  the flags unchanged. A flag is cleared only by a write to its counter or
  by a core reset.
- A read of a counter or of a flag register sees every record ahead of it
  and none behind it. A counter that stops through records behind the read,
  even in the cycle in which the read samples, reads its old value with its
  old flag.
- A core reset clears every counter and every flag. A trace reset alone
  keeps them.

PEAK_CHECKS and PEAK_CYCLES stop together, so that their ratio stays the
peak rate over the cycles that both counted. They count only while both of
their flags are clear. A full group's records and its first cycle in the
lanes count in the same cycle. In the cycle in which the step of either would take
it past 0xFFFF, that counter stops at 0xFFFF, the other takes its own step
(and also stops at 0xFFFF if that step would take it past), and both flags
are set. Both then hold their values until each has been written. A write
to one clears only its own flag, and the pair counts again from the cycle
after the second flag is cleared. Records ahead of a write to one of the
pair count first, so if they stop the pair in the cycle of the write, the
other counter's flag is set and the pair holds until that counter is
written too. PEAK_CHECKS loses at most the records of the cycle in which
the pair stopped, fewer than 0.01% of a full count, so the ratio reads low by
no more than that.

Software reads SATURATED_0 to SATURATED_2 at the end of a test. A count
whose flag is clear is exact. A count whose flag is set is at least 0xFFFF
and is not exact, except in the peak pair: there both flags mark the stop,
the counter that carried reads 0xFFFF, and the other reads its exact count
at the stop.

Releases up to 1.1 take every counter modulo 65,536 with no flag, and
addresses 0x0d to 0x0f read 0 there.

Shadow and verdict
------------------

The shadow holds one 16-bit entry for each of the 8,192 granules: current tag
C (bits 15:12), prior tag R (bits 11:8), flag F (bit 7) and stamp S (bits
6:0, the tick at which the last update was issued). After a core reset every
entry is 0, which means that every granule has tag 0 and no window is open.

The block keeps a 7-bit tick, which advances once every PRESCALE core cycles.
It stands still in any cycle in which a completion or configuration record
waits in any beat of the FIFO that has reached its core side (see Latency),
whether or not dispatch can take it yet, while dispatch takes no record into
the lanes and discards none, and in any
cycle in which ``stim_valid`` is high and ``stim_ready`` is low. Empty and
reserved records that dispatch drops do not count as taken, and alone they
never stop the tick. The age of an entry is the tick minus S, modulo 128.
With W the WINDOW register, define::

    inwin = age < W
    multi = F and R != C
    open  = inwin and (R != C or F)

``multi`` marks an entry whose tag is uncertain, because a second update to
it was issued while its window was open and the fabric may apply the two in
either order.

A completion of a load or store with pointer tag P is judged as follows. If
``multi``, or ``open`` and F, or ``open`` and P equals C or R, either outcome
is legal and the class is 2. Otherwise a fault is required exactly when P
differs from C. A completion of a tag-store write or retag does not read the
shadow: it must report no fault (class 0), and a fault is a false fault
(class 4).

The generator writes every tag update into the shadow when it issues it, with
new tag N, at tick T:

.. list-table::
   :header-rows: 1

   * - condition
     - C
     - R
     - F
     - S
   * - ``multi`` and ``inwin``
     - N
     - C if N differs from C, else R
     - 1
     - T
   * - ``multi``, window closed
     - N
     - N
     - 1
     - T
   * - ``open``, not ``multi``
     - N
     - C
     - 1
     - T
   * - otherwise
     - N
     - C
     - 1 if N equals C, else 0
     - T

An update that writes the tag the entry already holds still opens a window,
through F, so that a second update issued inside it is seen as racing the
first.

The scrub visits every entry. Where ``inwin`` is false and ``multi`` is
false, it writes R = C and F = 0. It leaves ``multi`` entries alone, so an
uncertain tag stays uncertain until the next update issued after its window
has closed. That update opens a window with F set and R equal to C, in which
any outcome is legal, and the scrub clears F after it. The scrub reaches every
entry within 66 ticks of an update, often sooner, so a window never reopens
through the wrap of the age.

An uncertain entry keeps its stamp, and its age wraps every 128 ticks. An
update that finds it while the wrapped age is below W keeps it uncertain, as
if the window were still open, so the granule stays unchecked until a later
update finds the age at W or above. Checking is relaxed there, but no legal
outcome is ever logged as a mismatch.

Rules for the window
~~~~~~~~~~~~~~~~~~~~

The window must cover a load that is issued just before a retag reaches
memory and whose completion comes back a whole round trip later, and then
the completion's time in the block. Stamps and ages are whole ticks, so an
update issued in the last cycle of a tick loses almost one tick of its
window. In the block the tick runs for up to 16 core cycles of latency (two
trace and three core cycles in the FIFO, five to the verdict and up to five
bank conflicts in the completion's own group) and for one cycle for each
group that dispatch takes ahead of the completion. Each group takes at least
one record, and a configuration record ends its group, so a run of
configuration records makes one group each. The input register and the FIFO
together hold at most eight beats, so with the completion's own beat up to
35 records lie ahead of it, at any ``LANES`` from 2 to 6. (W - 1) times
PRESCALE must therefore be at least twice the fabric's longest round trip,
from ``stim_valid`` to the completion's ``obs_valid``, plus 51 core
cycles. A completion that returns after its window has closed is judged
without the window. The rule leaves out a record whose bank is taken by
updates or scrub visits while no completion or configuration record waits
behind it, which ages while it waits (see Where requests meet). W is at most 48, because the scrub must
close a window before its age can wrap.

After a core reset
~~~~~~~~~~~~~~~~~~

The fabric keeps its tags and its pending completions through a core reset,
while the shadow is cleared to tag 0. Until the block is armed, every
completion is discarded and counted in DISCARDED, while configuration records
are served. Before it writes ``run``, the host must drain the fabric and set
all 8,192 tags to 0.

The core logic leaves reset at one core edge, the release edge, and the
initialization sweep takes the 256 core cycles that follow it. Counting the
cycle that the release edge starts as cycle 1:

.. list-table::
   :header-rows: 1

   * - cycle
     - at the ports
   * - 1 to 256
     - sweep. Dispatch takes no record, so records accepted on ``obs_data``
       wait in the FIFO, and no register is read or written. ``stim_valid``
       and ``log_valid`` are low. The core cycle count is 0 in cycle 1
   * - 257
     - dispatch can take its first record. The core cycle count is 0 again
   * - 262
     - a configuration write taken in cycle 257 takes effect at the edge at
       the end of this cycle
   * - 266
     - the earliest cycle of the first log beat, the answer to a record
       taken in cycle 257. When that record writes ``run`` = 1, the first
       stimulus beat is on ``stim_data`` in the same cycle

A record accepted by cycle 248 is in the FIFO when the sweep ends. A
testbench that sends a configuration record as its first beat, as soon as
``obs_ready`` rises, therefore sees its answer first on ``log_data`` in cycle
266 and takes the release edge as the edge 265 cycles earlier. The core cycle count in bits 7:0 of every
mismatch beat gives the same reference, modulo 256. No read is answered
during the sweep, so STATUS bit 0 reads 1 in every answer.

The release edge follows the reset pins through the handshake of Resets.
With ``trace_rst_n`` released no later than ``core_rst_n``, it is the
eighth, ninth or tenth core edge after the first core edge at which
``core_rst_n`` is high, depending on the phase of the two clocks, in both
speed grades. With ``trace_rst_n`` released later, it is the third core
edge after the third trace edge at which ``trace_rst_n`` is high, where that
is later.
``obs_ready`` rises at the third trace edge after the release edge.

Dispatch and check order
------------------------

Dispatch takes records from the oldest two beats of the FIFO, in stream
order, and forms a group of up to ``LANES`` records each cycle. Empty and
reserved records are dropped there: those behind the last record of a full
group in the same cycle, up to the next completion or configuration record,
and those behind a configuration record with the next group. A configuration
record ends its group.
Dispatch takes no record until the initialization sweep after a core reset
has finished (256 core cycles), and no configuration record while another is
in flight (from its dispatch until its answer enters the answer buffer, so
one every 8 cycles at most) or while the answer buffer is full. While the
block is not armed, a completion waits behind a configuration record in
flight.

A group stays in the lanes until each of its records has been granted a slot
at its shadow bank (bits 4:2 of the granule). Records that need no bank, tag
updates' completions and configuration records, are granted in the cycle in
which every older record of the group has been granted. The next group is
taken in the cycle in which the last record of the current one is granted,
so a group without bank conflicts takes one cycle.

Checks are in stream order from one group to the next. Within a group, a
record that loses a bank conflict is checked after younger records of its
group that won theirs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two records of one group on one bank
     - the older is granted first; the younger waits one cycle per older
       request to that bank
   * - a lane record and the generator's update on one word or bank
     - the update is granted first; the record sees the updated entry
   * - update then load or update on one word, 1 to 4 cycles apart
     - the later request sees the earlier update (same-word forwarding);
       two updates apply in issue order
   * - scrub against a lane record
     - the scrub takes a bank slot only when no record or update wants it,
       unless it has fallen behind; it then goes first for that cycle. A
       record reads the entry before or after the scrub's write; both give
       the same verdict, because the scrub changes only closed windows
   * - configuration write between records
     - applies to every record behind it in the stream and to none ahead,
       except that a write of CONTROL bit 1 also judges the mismatches of
       its own group (see Stopping on a mismatch)
   * - counter read while counting
     - returns the count of every record ahead of the read in the stream and
       of none behind it; the same holds for the flags
   * - counter write while counting
     - the records ahead of the write count first and the write then sets
       the value and clears the flag, so the step of that cycle shows in
       neither; for PEAK_CHECKS and PEAK_CYCLES it can still stop the pair
   * - several mismatches in one cycle
     - enter the mismatch queue in lane order; beyond its 16 free places
       they are dropped, youngest first, and counted in DROPPED. With
       ``log_ready`` low the log holds 531 mismatches (16 in the queue, 512
       in the ring, two read back from it and one on ``log_data``), and later
       ones are dropped
   * - mismatch write against drain read of the log memory
     - the ring takes two mismatches a cycle, or one while it drains; writes
       go ahead of drain reads
   * - configuration answer against a log beat
     - the answer waits for the beat on ``log_data`` to be taken and then goes
       ahead of every queued mismatch. A waiting mismatch follows the answer
       after at most three cycles with ``log_valid`` low
   * - configuration record with the answer buffer full
     - dispatch holds it and every record behind it until there is room. The
       answer buffer holds two answers besides the beat on ``log_data``
   * - two updates in one stimulus beat
     - cannot happen: a beat carries at most one tag update
   * - stimulus beat with an update against a full ``stim`` output
     - the update is written into the shadow only in the cycle in which its
       beat moves to ``stim_data``
   * - updates to one bank in every second cycle against a lane record for
       that bank
     - the updates go first, and with their write slots they fill every
       slot of the bank, so the record waits. The generator sends at most
       one update every second cycle, so this needs every pool pointer in
       one bank (GRANULES) and an update weight near 16. The record is
       granted only in a cycle that no urgent scrub visit, update or write
       takes, and the update port asks again two cycles after each grant,
       so the design gives no bound on the wait: it depends on which scrub
       visits close an entry. While no completion or configuration record
       waits behind it in the FIFO, the tick runs during the wait. With such
       records behind it, dispatch is held and the tick stands still; a
       pause written behind it cannot take effect. ``stim_ready`` low ends
       the wait, since updates then stop, and a fabric lowers it once its
       completions back up behind ``obs_ready``

Latency
-------

The FIFO adds at most two trace cycles and three core cycles. A beat
accepted at a trace edge is written into the FIFO at the next trace edge, and
dispatch can take it at the third core edge after that write.

A record that leaves the FIFO in cycle 1, in a group without bank conflicts,
is judged in cycle 6 and held in the mismatch register in cycle 7. With the
mismatch queue and ring empty, the k-th mismatch of the group is on
``log_data`` in cycle 7+k while ``log_ready`` is high, so the fourth of a
group of four is on ``log_data`` in cycle 11. It enters the output register
at the edge that ends cycle 10, which is the count of the specification's
pipeline table (first mismatch into ``log_data`` in cycle 7) and of the
10-cycle bound. A bank whose scrub runs counts as a conflict too: each tick
adds 4 to its due count, so even a scrub that keeps up makes one urgent visit
after a tick, which goes ahead of the lanes and delays a record granted in
that cycle by one cycle. The write of a scrub visit that closed an entry
takes its bank for one cycle as well.

Throughput
----------

With groups free of bank conflicts, the lanes check ``LANES`` records each
cycle. The trace stream brings at most three records per core cycle, so the
sustained rate is set by the stream, and the full rate shows only while a
backlog in the FIFO drains. PEAK_CHECKS and PEAK_CYCLES measure it.

Generator
---------

Each of the eight agents holds a 16-bit LFSR, a pool of eight pointers (each
a 13-bit granule and a 4-bit tag), a 7-bit sequence number and at most one
proposal, which is the request that it offers to the next beat. The stream
on ``stim_data`` follows from the configuration writes and from the number
of beats packed so far. While ``run`` stays 1, back-pressure on
``stim_ready`` and the wait of a tag update for the shadow delay beats and
never change them. How many beats are packed before a pause or a stop
takes effect does depend on that timing, and so do the draws that the
pause drops. Every beat packed before a pause leaves ahead of every beat
packed after the restart, so the beats sent up to a restart give the state
from which the stream continues.

LFSR
~~~~

The LFSR shifts left by one bit at a time, and bit 0 takes bit 15 XOR bit 13
XOR bit 12 XOR bit 10 of the word before the shift (x^16 + x^14 + x^13 +
x^11 + 1, maximum length). A word step is 16 such shifts. Below, N(x) is the
word that follows x after one word step.

Loading
~~~~~~~

An agent loads in every cycle of a core reset and in the cycle after a write
of SEED takes effect. Agent ``a`` sets its LFSR to L0 = SEED XOR K(a), or to
1 where that gives 0, clears its proposal and sets its sequence number to 0.
At a core reset SEED holds its reset value 0x0001.

.. list-table::
   :header-rows: 1

   * - agent
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - K(a) = (a + 1) x 0x1357
     - 0x1357
     - 0x26ae
     - 0x3a05
     - 0x4d5c
     - 0x60b3
     - 0x740a
     - 0x8761
     - 0x9ab8

At the eight edges that follow the load, the agent fills pool entries 0 to 7
in turn. Entry ``i`` takes the granule Li[12:0] AND GRANULES and tag 0, where
L(i+1) = N(Li), so the LFSR holds L8 after the fill. GRANULES is applied as
it stands in each fill cycle. The fill runs whether or not ``run`` is 1, initialization is done or the
agent is enabled. Its first draw can come at the ninth edge after the load,
and the first beat is packed one edge later. With the reset values, agent 0
starts from 0x1356.

Every agent steps along the same maximum-length sequence from its own
point, so for some SEED values two agents start a few word steps apart and
then draw the same words, shifted. With SEED 0x1e34, agent 0 starts one
word step after agent 1, and their pools share seven of eight granules.

Drawing a proposal
~~~~~~~~~~~~~~~~~~

An agent draws a proposal at a clock edge while ``run`` is 1, initialization
is done, its bit of AGENTS is 1, its pool is filled, and it has no proposal
or its proposal is packed at that edge. A draw takes the LFSR word D as it
stands, moves the LFSR on to N(N(D)) and sets the fields below, with E =
N(D) and MIX and GRANULES as they stand at the edge.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - pointer ``p``
     - D[2:0], the pool entry used
   * - tag update
     - when D[6:3] is below MIX[3:0]
   * - op of a tag update
     - retag when D[7] is 1, tag-store write when it is 0
   * - op otherwise
     - store when D[11:8] is below MIX[7:4], load otherwise
   * - tag
     - D[15:12] for a tag update, the pointer's tag otherwise
   * - granule
     - E[12:0] AND GRANULES for a retag with E[13] = 1, the pointer's granule
       otherwise

The pointer is pool entry ``p``, except when the proposal packed at the same
edge is a retag of entry ``p``. The draw then takes that retag's granule and
tag, which is the entry as the retag leaves it.

A request carries kind 1, the agent, op, tag and granule of its proposal,
fault bit 0, and the agent's sequence number at the edge at which it is
packed. The sequence number counts the agent's packed requests since its
last load, modulo 128.

The pool
~~~~~~~~

A packed retag writes its granule and tag into entry ``p``. Loads, stores
and tag-store writes leave the pool as it is. After a tag-store write, the
agent's loads and stores through that pointer keep the old tag, so they
fault while the granule's tag in memory differs from the pointer's tag: a
tag-store write that draws the pointer's own tag, or a later update of the
granule by any agent, can end that. A retag whose granule bit E[13] is 1 moves
the pointer to a new granule and tags that granule; the old granule keeps
its tag.

Packing a beat
~~~~~~~~~~~~~~

A beat is packed at an edge while ``run`` is 1, initialization is done, at
least one enabled agent has a proposal, and the issue register is empty or
its beat moves on at that edge. The agents are ranked in rotating order
starting four places after the first agent F: F+4, F+5, F+6, F+7, F, F+1,
F+2 and F+3, modulo 8. F is 0 after a core reset and steps by one at every
packed beat, however many requests the beat holds, so the first beat after
a reset begins with agent 4. SEED does not change F.

Among the enabled agents with a proposal, an agent whose proposal is a tag
update is left out when an agent ranked before it also offers one. The
others fill slots 0, 1 and onward in rank order, up to AGENTS bits 9:8 plus
1 slots. Every slot beyond them is 0 (kind 0, empty). An agent that is left
out, or that finds no slot, keeps its proposal, and every packed agent draws
its next one at the same edge. Every enabled agent therefore holds a
proposal at each pack, except in the cases of When a change takes effect.

A packed beat waits in the issue register and then moves to ``stim_data``
at an edge, and it is on ``stim_data`` from the cycle that this edge starts.
Beats leave in the order in which they were packed, and only a core reset
removes one. While ``run`` is 1 and an enabled agent holds a proposal, the
next beat is packed at the edge at which the beat ahead of it moves, so it
waits in the issue register from the first cycle of that beat on
``stim_data``.

A beat without a tag update moves at the end of the first cycle in which the
output register is free (``stim_valid`` low, or ``stim_ready`` high). A beat
with a tag update moves at the end of the first cycle in which ``stim_valid``
is low and its update is granted into the shadow, and it is granted in that
cycle unless its bank (granule bits 4:2) is taken in that cycle (cycle c):

.. list-table::
   :header-rows: 1

   * - bank taken by
     - when
     - seen at the ports
   * - the write of an earlier update
     - the update to the same bank was granted in cycle c-3
     - yes: its beat was first on ``stim_data`` in cycle c-2
   * - the write of a scrub visit
     - a scrub visit granted in cycle c-3 closed an entry of the bank
     - no
   * - an urgent scrub visit
     - the bank's scrub has fallen behind
     - no

Each of these takes the bank for one cycle, and the grant comes in the first
cycle after c in which none applies. With ``stim_ready`` high, a beat with
an update therefore follows the beat ahead of it after exactly one cycle
with ``stim_valid`` low, unless its bank is taken. The scrub of a bank runs
only after an update to that bank, so it cannot delay the first update to a
bank after a core reset, nor any update while the scrub is stopped in every
bank (STATUS bit 2 at 0).

Pause, stop, restart and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - effect on the agents and beats
   * - ``stim_ready`` low
     - the beat on ``stim_data`` is held. One more beat can be packed into
       the issue register, with the draws of its agents. Once both
       registers are full, no agent draws and proposals stay as they are.
   * - ``run`` to 0, by a write or by a stop on a mismatch
     - no beat is packed from the next cycle on. Every agent drops its
       proposal in the first cycle in which ``run`` is 0. Its LFSR stays
       where the dropped draw left it, so those words are not drawn again.
       Beats already packed are still sent and their updates written.
   * - ``run`` back to 1
     - every enabled agent draws at the first edge, and the first beat is
       packed at the edge after it
   * - an agent's bit of AGENTS to 0
     - that agent drops its proposal and is not ranked
   * - write of SEED while running
     - the beats packed up to the edge of the load are sent, including one
       packed at that edge from the proposals held then. Every agent loads
       and fills its pool, then draws, and packing resumes with sequence
       numbers from 0 and F where it stood
   * - core reset
     - ``stim_valid`` falls, the beats in the issue and output registers are
       lost, and F returns to 0. Every agent loads from SEED 0x0001. ``run``
       is 0, so the first beat after the reset follows the write that sets it

A pause or a stop therefore does not continue the stream where it broke off.
The first beat after a restart holds the draws that every agent makes from
the LFSR word after its dropped proposal.

When a change takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write takes effect at the edge at the end of the cycle in
which its slot leaves the verdict stage, and draws, fills and packs at the
later edges use the new value. A write of SEED loads the agents at the next
edge, and a write of ``run`` = 0 drops the proposals at the next edge, so a
draw at the edge of the write is still made and then dropped. A proposal
that was drawn earlier keeps its op, tag and granule.

Below, edge k is the edge that starts cycle k. A write that takes effect at
edge E has its answer ready in cycle E+2. The answer enters the output
register at the end of the first cycle from E+2 on in which the output
register is free (``log_valid`` low or ``log_ready`` high) and no older
answer waits, and it is on ``log_data`` from the next cycle. Let A be the
first cycle of the answer on ``log_data``. The answer did not wait, and the
write took effect at edge A-3, when in cycle A-2 ``log_valid`` was low or
``log_ready`` was high, and the beat on ``log_data`` in cycle A-1, if any, is
not a configuration answer. An answer that waited behind a beat held by
``log_ready`` low, first on ``log_data`` in cycle P, leaves the edge of the
write open from edge P-2 to edge A-3. With ``log_ready`` held high no answer
waits, so every write is placed exactly.

For a write whose answer did not wait:

.. list-table::
   :header-rows: 1

   * - write
     - at edge A-3
     - at later edges
   * - CONTROL, ``run`` from 0 to 1
     - ``run`` is 1 from cycle A-3
     - every enabled agent whose pool is filled draws at edge A-2. With the
       issue and output registers empty, the first beat is packed at edge
       A-1 and is on ``stim_data`` in cycle A, the cycle of the answer (a
       beat with a tag update once its bank grants it, see Packing a beat)
   * - CONTROL, ``run`` from 1 to 0
     - the last beat can be packed, and the packed agents still draw
     - every agent drops its proposal at edge A-2
   * - MIX, GRANULES
     - draws use the old value
     - draws from edge A-2 on use the new value, and so do the pool entries
       filled from edge A-2 on
   * - AGENTS
     - the pack uses the old enables and beat size
     - from edge A-2 on, the pack uses the new beat size and ranks no
       disabled agent, and a disabled agent drops its proposal at edge A-2.
       A newly enabled agent draws at edge A-2 and can be packed from edge
       A-1 on, one edge after the others
   * - SEED
     - a beat can be packed from the proposals held
     - every agent loads at edge A-2, at which one more beat can be packed
       from the proposals held, and fills its pool at edges A-1 to A+6. The
       agents draw at edge A+7, and the first beat of the new stream is
       packed at edge A+8

A write whose answer waited is predictable from the ports only where it
leaves the stream unchanged over the edges left open, for example MIX,
GRANULES or AGENTS written with the generator paused and empty (STATUS bit 1
at 0). A write of SEED while running can always be found in the stream,
because the new stream begins with every sequence number at 0. A write of
GRANULES that takes effect during the fill after a SEED applies only to the
entries filled after it, so GRANULES is written ahead of SEED.

A write of SEED does not reproduce the stream that followed an earlier load
of the same value. F keeps counting, and the pool's tags restart at 0 while
memory keeps the tags that earlier updates wrote. Sequence numbers restart
at 0, so while requests of the old stream are outstanding, an old and a new
request can carry the same agent and sequence number. A core reset followed
by the same writes reproduces the stream. Its completions match only where
the fabric's tags were cleared as the shadow's are.

Where requests meet on one pointer or granule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an agent's retag of entry ``p`` and its draw of ``p`` at the same edge
     - the draw uses the entry as the retag leaves it
   * - two retags of one entry by one agent
     - in different beats, applied to the pool and the shadow in beat order
   * - two tag updates on one granule
     - always in different beats, because a beat carries one update, and
       written into the shadow in beat order
   * - requests of different agents on one granule
     - pools are drawn independently and can share granules. The stream
       order (beat, then slot) is the order in which the shadow takes
       updates. The fabric may complete the requests in any order, and the
       window decides which outcomes are legal (see Rules for the window)
   * - a tag-store write on a granule that another agent's pointer holds
     - that agent's later accesses to it keep their tag and fault as well,
       while the tags differ

Idle state
~~~~~~~~~~

The block is idle when the generator is paused with no beat held, the FIFO,
the lanes, the verdict stages and every bank pipeline are empty, the scrub
has stopped in every bank, the mismatch queue and the log ring are empty,
``log_valid`` is low and no configuration record or answer is in flight. In
this state every root clock gate is closed, and only the time base, the
synchronizers, the FIFO pointers, the gates themselves and the input
register's own gates are clocked. The
tick keeps counting. An entry whose window has closed stays as the scrub
left it, and an uncertain entry stays uncertain.

With ``stim_ready`` and ``log_ready`` held high, the block is idle at the
latest of these cycles:

.. list-table::
   :header-rows: 1

   * - event
     - idle no later than
     - part that drains
   * - the configuration write of ``run`` = 0 leaves the verdict stage
     - 8 core cycles later
     - generator
   * - a mismatch that stops the generator is counted
     - 8 core cycles later
     - generator
   * - the last observation beat is accepted
     - 64 core cycles later
     - FIFO, lanes, banks and verdicts
   * - the last log beat is taken
     - 4 core cycles later
     - log queue and ring
   * - the last beat with a tag update leaves on ``stim_data``
     - (W + 1) x PRESCALE core cycles in which the tick runs, then 1032
       core cycles more
     - scrub

The scrub's figure covers the window of the last update, the pass that is
running when it closes and one more pass that finds nothing open, each pass
taking at most two slots for each of the 256 words. The tick stands still
while records wait and dispatch takes none, for example behind a run of
configuration reads, and those cycles do not count toward the window. With
the reset values of WINDOW and PRESCALE and the tick running throughout, the
figure is 1,304 cycles.

Resets
------

Both resets are asynchronous at the pins and act inside the block after two
flip-flops in their own clock domain. Both clocks must run while either reset
is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 16 core cycles and 16 trace cycles
     - every core register to its reset value, every record in the FIFO and
       lanes discarded, shadow initialized, not armed
   * - ``trace_rst_n``
     - 16 trace cycles and 16 core cycles
     - the FIFO's trace side; core state, counters and the shadow are kept
   * - both
     - 16 cycles of each clock
     - as a core reset

A core reset first has the trace side drop ``obs_ready`` and stop writing;
the core reset pin has its own synchronizer in the trace domain, so
``obs_ready`` falls within three trace cycles of either reset pin.
The core side then stops reading, both FIFO pointers and their synchronizers
are cleared, and the core logic enters reset. Beats accepted before
``obs_ready`` fell are discarded with the rest of the pipeline; no beat is
accepted after that until the core has left reset. ``stim_valid`` and
``log_valid`` are low from the fourth core edge after ``core_rst_n`` falls
until the initialization sweep has finished, and they stay low up to cycle 265
counted from the release edge (see After a core reset).

A trace reset alone drops ``obs_ready`` and stops writing. The core side
reads every beat already written into the FIFO before it acknowledges, so
no accepted beat is lost and none is read twice. The pointers are then
cleared. ``obs_ready`` rises again once the pin is released and the
acknowledge has gone back, within 8 trace cycles and 8 core cycles if
dispatch is not held. Records in the core domain are checked as usual
throughout.

A port accepts a transfer in its first cycle after the reset ends, if it is
ready.
