Run r12: the mutation run and the shadow bank's entry select
============================================================

In run r11 the whole sign-off passed every check but ``mutants``, which
stopped before drawing a mutant::

    error run: with no mutant on, run test=workload of hondara_mtx_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL at 3345.625 ns: log beat
    71000f050000764d matches no record that may mismatch

The bench passed on the RTL in both simulators, on the synthesized netlist
and on the routed one (gatesim), and on a netlist written from the same Yosys
reading and passes of the RTL outside the mutation run. Only the mutation
run's own netlist failed.

Cause
-----

The SRAM pins of all eight banks were compared cycle by cycle between the
mutation run's netlist and the passing one. The first difference was the
write data of bank 3 at 3296 ns: the update's merged word came out as zero,
so the shadow never took an update and every later check of that granule
read tag 0. The merged word was built with part-selects indexed by the entry
number (``updated_word[16*read_index +: 16] = new_entry``, and the reads of
the old entry and of the returned entry likewise).

Fix
---

The three selects are now loops over the four entries with a compare on the
entry number, which is the same logic. Synthesis of the changed RTL gave a
byte-identical netlist, so the layout of run r11 stands for it, and run r12
is the whole sign-off repeated on that layout with the new RTL.

.. list-table::
   :header-rows: 1

   * - item
     - r11
     - r12
   * - mutation run starts
     - no
     - yes
   * - mutants caught over all modules
     - none drawn
     - 22 of 30 (73.3%, 85% needed)
   * - mutants caught in control logic
     - none drawn
     - 14 of 20 (70%, 70% needed)
   * - other checks
     - 27 passed
     - 28 passed (``record`` included)

The survivors over all modules were a stuck bit of the update weight in one
agent, one inverted bit of one bank's write row, the prescaler's reload
value, one bank's busy term in the check-path gate enable, the scrub's found
term for uncertain entries, one bank's found flag, one agent's proposal hold
and one bank's due count. The bench then got three checks: no tag update may
leave while the update weight is 0, the tick must advance once every
PRESCALE cycles while the block is idle, and STATUS must show the scrub and
the generator idle once every window has closed; the wrap run now uses one
granule in each bank. Mutants of the same kind planted by hand in every bank
or agent (update weight, proposal hold, prescaler reload, write row, found
flag) fail the bench; the scrub's found term for uncertain entries still
passes it.

With these tests the mutation check (``--only bench,coverage,mutants``)
caught 24 of 30 over all modules (80%, 85% needed) and 14 of 20 in control
logic; the update weight and the found flag are now caught. The signoff
check draws its mutants in single instances, so the write row of bank 5,
the prescaler's count, the proposal hold of agent 1 and the due count of
bank 3 still survive, as do the two power-only terms. These stay open.
