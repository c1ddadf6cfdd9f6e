Hondara-MTX specification
=========================

Hondara-MTX is a memory-tagging fault exerciser and race checker for the
validation port of a server processor's fabric. Eight agents issue loads,
stores, tag-store writes and retags that race one another. The fabric's
completions come back on a trace stream, are judged against a shadow copy of
the tags, and each verdict is counted by agent and class. Mismatches are
logged in SRAM and drained on a log stream. The block is hardened flat, as
``hondara_mtx``, in ASAP7 on a seven-layer stack (M1 to M7), with a core clock
of 800 MHz and a trace clock of 600 MHz, or 1 GHz and 750 MHz in the 1 GHz
grade.

What the ports and registers show is in the interface document (Hondara-MTX
interface). This document covers the inside: units, pipelines, clocks, resets
and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - observation FIFO and resets
     - ``mtx_obs_fifo``
     - trace and core
     - input register, 8-beat asynchronous FIFO with Gray pointers, the reset
       handshake of both domains
   * - dispatch
     - ``mtx_dispatch``
     - core
     - forms a group of up to ``LANES`` records from the two oldest beats
   * - crossbar
     - ``mtx_crossbar``
     - core
     - per-bank arbitration of update, scrub and lane requests, and the
       return of bank entries to the lanes
   * - shadow bank (8)
     - ``mtx_shadow_bank``
     - core
     - one 256x64 SRAM, read, merge, write and post-write stages,
       initialization sweep and scrub
   * - verdict (one per lane)
     - ``mtx_verdict``
     - core
     - carries the record beside its bank access and judges it
   * - configuration decoder
     - ``mtx_config``
     - core
     - registers, counters and their flags, answer buffer
   * - log
     - ``mtx_log``
     - core
     - mismatch queue, two log SRAMs as one ring, ``log_*`` arbitration
   * - generator
     - ``mtx_generator``, ``mtx_agent`` (8)
     - core
     - agents, beat packing, update port, ``stim_*`` output
   * - time base
     - ``mtx_timebase``
     - core
     - prescaler, 7-bit tick, cycle count
   * - wrappers
     - ``mtx_sram_256x64``, ``mtx_clock_gate``, ``mtx_sync``
     -
     - the only modules that name kit cells or macros

Core pipeline
-------------

A record that dispatch takes in cycle 1 moves as follows when its group has
no bank conflict.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - where
     - work
   * - 1
     - dispatch
     - ``mtx_dispatch``
     - FIFO head beats to the lane registers
   * - 2
     - request
     - ``mtx_crossbar``, ``mtx_verdict``
     - grant, SRAM address at the pins; the record enters lane stage 2
   * - 3
     - read
     - ``mtx_shadow_bank``
     - SRAM output (218 ps after the edge) into the read register
   * - 4
     - merge
     - ``mtx_shadow_bank``
     - forwarding, entry select, update or scrub rule; merge register
   * - 5
     - return
     - ``mtx_crossbar``, ``mtx_verdict``
     - the lane takes the entry of its bank's merge register
   * - 6
     - verdict
     - ``mtx_verdict``
     - class, mismatch beat; configuration writes take effect at the edge
       that ends this cycle
   * - 7
     - count, log
     - ``mtx_config``, ``mtx_log``
     - counters add the classes; first mismatch into ``log_data``
   * - 8
     - answer
     - ``mtx_config``
     - read data sampled into the answer buffer

Configuration writes to CONTROL to SEED take effect at the end of cycle 6, so
a record behind the write, which reaches its verdict in cycle 7 or later, sees
the new value. Counter writes take effect at the end of cycle 7, when the
counters add the classes of records judged in cycle 6, which are all ahead of
the write. Reads sample in cycle 8, after those additions and before those of
any record behind the read.

Shadow bank
~~~~~~~~~~~

A bank serves one request a cycle: a lane read, an update, or a scrub
visit. A request granted in cycle t drives the SRAM in cycle t; its word is
in the read register at the end of t+1 and its merge in t+2. An update, or a
scrub visit that changes an entry, writes the merged word in t+3 through the
same port, and the word stays in the post-write register through t+4. The
crossbar grants nothing to a bank in a cycle in which its write stage is
valid, so a write needs no reservation and a scrub visit that changes
nothing costs one slot.

The merge stage compares the row with the write stage (granted at t-1) and
then with the post-write register (granted at t-2) and takes the newest
word. A request granted at t-3 had its write in the cycle in which this one
could have been granted, so no grant was possible then, and one granted at
t-4 or earlier wrote before this read.

The update and scrub rules use the tick at which the request was granted,
which travels down the bank pipeline. The verdict uses the tick in the
verdict cycle. The window register is read in the cycle that uses it.

Initialization writes zeros to the 256 words of every bank, one word a
cycle, after each core reset. Until it ends, the crossbar grants nothing and
dispatch takes nothing.

Scrub
~~~~~

Each bank keeps a scrub pointer, a due count and two flags. An update to the
bank starts the scrub if it is stopped and sets the update flag. While the
scrub runs, every tick adds 4 to the due count (at most 8) and every visit
takes one off (not below 0). A visit reads one word and writes it back when an
entry in it closes (see the interface document). The scrub asks for a slot in
every cycle in which it runs. Its request is urgent while the due count is 4
or more, and an urgent request goes ahead of the update port and of the
lanes. A visit that leaves an entry open sets the found flag, and starts the
scrub again if it has stopped in the meantime, because a visit granted just
before the end of a pass merges after the pass has been judged. The due count
is 0 whenever the scrub starts. An uncertain
entry (``multi``) does not count as open here, because the scrub never
closes it; counting it would keep the scrub, and the check-path clock,
running for as long as such an entry exists. The pass ends when word 255 is
granted; the scrub then starts another pass when either flag is set,
clearing both, and stops otherwise. Found flags of visits still in the
pipeline count toward the next pass.

At 4 words a tick a pass takes 64 ticks, and the due count lets it fall at
most 2 ticks behind, so successive visits of a word lie at most 66 ticks
apart. An urgent visit uses at most two slots, so 4 visits a tick need 8
cycles a tick, which is the minimum PRESCALE. A window of at most 48 ticks
then closes by an age of 114, short of the wrap at 128.

Dispatch
~~~~~~~~

Dispatch looks at the two oldest beats in the FIFO, less the records of the
first that it has already taken, and selects up to ``LANES`` records in
stream order. Empty and reserved records are dropped. A configuration record
ends the group and is taken only when no other configuration record is in
flight and the answer buffer has room. Completions are discarded, and
counted, while the block is not armed. The group is loaded into the lane
registers in the cycle in which the previous group's last record is granted.
One or two beats are popped in that cycle.

Dispatch reports a held cycle, which stops the tick, when a completion or
configuration record waits in any beat of the FIFO and dispatch neither loads
one into the lanes nor discards one. The FIFO flags such a record in a beat
behind the two oldest, from the kind fields of the stored words that its
synchronized write pointer covers. Dropped empty and reserved records do not
end a held cycle. It reports a full-group cycle when the lanes
hold ``LANES`` records, and the number of records of such a group, for
PEAK_CYCLES and PEAK_CHECKS.

Crossbar
~~~~~~~~

For each bank, in order: nothing while its write stage is valid or the sweep
runs; an urgent scrub; the generator's update; the oldest lane record that
wants the bank and has not been granted; a scrub that is not urgent. A lane
record that needs no bank is granted when every older record of its group has
been granted in this cycle or before. The return side gives each lane, in
cycle 5, the merge register of the bank that its record named.

Log
~~~

Mismatches from the verdict registers enter a queue of 16 places in lane
order. The queue feeds the ring of two 256x64 SRAMs, whose entries alternate
between them, two writes a cycle while the ring is not draining and one while
it drains. The output register holds the beat on ``log_data``. While the ring
and queue are empty, the oldest mismatch goes straight to the output
register. A configuration answer goes to the output register as soon as the
beat on it is taken, ahead of the queue and ring.

Generator
~~~~~~~~~

The generator has three stages: agent proposals, the issue register with one
built beat, and the ``stim`` output register. A beat with a tag update asks
the crossbar's update port for its bank and moves to the output register in
the cycle of the grant. The update port is asked only while the output register is empty,
not while it is being taken, to keep ``stim_ready`` out of the crossbar's
path; a beat with an update therefore follows the previous beat after one
empty cycle. A beat without an update moves as soon as the output register
is free.

Counters
~~~~~~~~

Each of the 45 counters is a 16-bit register with an adder for its step and
a write path from the counter stage, and each has a flag. A carry out of bit
15, where the step would take the count past 0xFFFF, sets the flag, and a
write to its counter or a core reset clears it. The register itself runs on
past the carry. A read of a counter whose flag is set returns 0xFFFF, which is
what the interface document specifies, so the register's own value after a
carry is seen only through scan.

The peak pair differs in two ways. Its steps are cut off while either of its
flags is set, so both registers hold what they had when the pair stopped. And
each of the two has a second flag, set by its own carry, that alone makes its
read return 0xFFFF: the counter that did not carry reads its exact count.
The carries of the pair are taken from the register and its step whether or
not a write to it follows in the same cycle, which gives the stream order of
the interface document.

The flag registers SATURATED_0 to SATURATED_2 are inputs of the read
multiplexer of cycle 8. The 47 flag flip-flops (one per counter and the two
carry flags of the pair) are clocked behind the decoder's root gate. Its
enable needs no term for them: a flag changes only on a step, a write or a
reset, each of which already opens the gate, and with no step the sum equals
the register and no carry can occur.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - source
   * - ``clk_core``
     - 1250 ps
     - 38 ps
     - 10 ps
     - pin ``clk_core``, south edge
   * - ``clk_trace``
     - 1666 ps
     - 50 ps
     - 10 ps
     - pin ``clk_trace``, west edge
   * - scan (``shift`` mode)
     - 10000 ps
     - 50 ps
     - 10 ps
     - both clock pins

The periods in the table are those of the 800 MHz grade (see Speed grades).

Five root clock gates sit beside the clock pins. Their enables are
decoded from registers of their own domain and each includes that domain's
reset. An enable must be high in every cycle in which a register below the
gate would load a value other than its own, so that closing the gate never
changes a result.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
     - registers
   * - configuration
     - core
     - reset, a configuration record in the verdict, counter or read stage,
       a count or dispatch figure on its way, a seed load, an answer waiting
     - configuration registers, counters, flags and answer buffer
   * - generator
     - core
     - reset, ``run``, a proposal or beat held, ``stim_valid``, a seed
       load, a pointer pool reloading
     - agents, issue and output registers
   * - check path
     - core
     - reset, initialization, a beat at the FIFO head, records in the
       lanes, a configuration record in flight, a full group or discarded
       records being counted, an update request, any bank pipeline stage
       valid, scrub running, any verdict stage, count or mismatch register
       valid
     - dispatch, crossbar, banks and their SRAMs, verdicts
   * - log
     - core
     - reset, queue or ring not empty, an answer waiting, ``log_valid``,
       a verdict register valid
     - log and its SRAMs
   * - FIFO storage
     - trace
     - reset, a beat in the input register
     - the eight storage words

The time base, synchronizers, FIFO pointers and the input register stay on
the free clocks. The input register loads only on an accepted beat. Synthesis infers register-level gates below these. Every
gate's test enable is ``scan_en``.

In the idle state of the interface document every root gate is closed. The
decoder's counters and delay lines, 832 registers without a gate of their
own, were the largest group that the free clock drove, which is why the
decoder has a root gate rather than one gate per counter. Idle power is
judged over a window inside the idle state, against the sustained workload.

Speed grades
------------

One layout serves two grades. It is closed at the 1 GHz grade's clocks and
signed off at both, as ``hondara_mtx`` at 800 MHz and ``hondara_mtx_1ghz``
at 1 GHz, with the same modes, clock and port names, frame, pins and cell
limit. The trace clock is asynchronous to the core clock, with a rated
frequency of 600 MHz in the 800 MHz grade and 750 MHz in the 1 GHz grade. The
scan clock and the delays outside the block do not change with the grade.

The block's share of a port path is the period less the outside delay and
the setup uncertainty, counted from the port registers' mean clock arrival.
The bound on the crossings and on the asynchronous reset inputs is one core
period. Static IR drop is judged with the SRAMs' power scaled with the core
clock (4 mW at 800 MHz gives 5 mW at 1 GHz).

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 1 GHz
   * - ``clk_core`` period
     - 1250 ps
     - 1000 ps
   * - ``clk_trace`` period
     - 1666 ps (600 MHz)
     - 1333 ps (750 MHz)
   * - scan clock period (``shift`` mode)
     - 10000 ps
     - 10000 ps
   * - register to ``stim_*``: 1250 or 1000 less 560 and 38 ps
     - 652 ps
     - 402 ps
   * - register to ``log_*``: 1250 or 1000 less 500 and 38 ps
     - 712 ps
     - 462 ps
   * - ``obs_*`` to the first trace register: 1666 or 1333 less 830 and 50 ps
     - 786 ps
     - 453 ps
   * - crossing and reset bound
     - 1250 ps
     - 1000 ps
   * - power of an active SRAM for static drop
     - 4 mW
     - 5 mW
   * - testbench period (``+period_ns``)
     - 1.25
     - 1.0

Every latency and order of the interface document is counted in core
cycles and holds at both grades, as do the reset lengths, which are counted
in cycles of each clock. The peak figure of 4,000 checks per 1,000 core
cycles is therefore a figure of both grades. Idle power is judged at each
grade's clocks against full load at the same clocks. The constraints read
the two periods from the grade's configuration (``CORE_PERIOD_PS`` and
``TRACE_PERIOD_PS``), so both grades are timed with one set of constraints.

Resets
------

``core_rst_n`` and ``trace_rst_n`` pass through two-flop synchronizers into
their domains, because no scan flip-flop in the kit has an asynchronous
reset. All logic uses the synchronized resets synchronously. The handshake
between the domains lives in ``mtx_obs_fifo``, which gives the core logic its
reset. See the interface document for the sequence and the minimum lengths.

Sizing
------

``LANES`` sets the number of check lanes (2 to 6, planned 4). The cell
counts at each value tried are recorded in the run records.

Outline
-------

The RTL was frozen at the commit that selects shadow entries with plain
multiplexers (58c0436). Two changes followed it, both for idle power: the
decoder's root gate (09176f3) and the input register's load on accepted
beats (55748ec). They add 43 cells after synthesis and leave the outline as
it was. Synthesis at ``LANES`` of 4 gives 5,178.9 um2 of
standard cells in 33,523 cells, and the ten SRAMs take 7,022.4 um2. At the
starting utilization of 53% the core needs (5,178.9 + 7,022.4) / 0.53 =
23,021 um2, or 191.9 x 120.0 um at 1.6 to 1. Rounded up to whole rows and
to the M5 pitch, the core is 192.24 x 120.96 um (23,253.4 um2, 52.5%), and
with a margin of 2.16 um the die is 196.56 x 125.28 um (24,625.0 um2). The
floorplan keeps this outline from the freeze on; the floorplan, clock and
power plan gives the rest. Release 1.2 was built as an ECO on release 1.1's
layout. Release 1.3 carries the saturating counters in its RTL and is laid
out again from synthesis with the same outline, ports and pins.
