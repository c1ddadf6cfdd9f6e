Runs r34 to r37: release 1.4
============================

Release 1.4 adds CONTROL bit 1, ``stop_on_mismatch`` (Hondara-MTX interface,
Stopping on a mismatch), as a metal-only ECO on release 1.3's routed
database. A validation engineer who finds a mismatch wants the generator to
stop at once, so that the shadow, the counters and the mismatch queue still
show the state around the first fault; until now ``run`` fell only by a
configuration write, thousands of cycles late. The RTL, testbench, model and
tests of release 1.3 stay as they are, and the change is the patch set in
``eco/``, applied to a copy by ``make eco-sources``.

The plan
--------

The decoder needs one register and eleven gates. The ECO script
(``eco/stop_on_mismatch.tcl``) traces the nets from ``u_config.run``'s D
multiplexer and the counter stage, and takes the nearest free spares
(Hondara-MTX floorplan, ECO of release 1.4). The spares used, by group and
kind:

.. list-table::
   :header-rows: 1

   * - group
     - spares used
     - function
   * - 20 (56.5, 38.9 um)
     - SDFHx1 ``flop0``; AND2x2, OA21x2, AO21x1, AOI21x1, INVx2 ``inv0``
     - bit 1 register, its next state and hold, the CONTROL write strobe,
       run's hold term
   * - 0 (78.3, 56.8 um)
     - AND2x2, AOI21x1, INVx2 ``inv0``, AO21x1, OR2x2, OA21x2
     - the four lanes' mismatch term, the read address compare, read bit 1

Nothing of the kinds that the mix lacks (XOR, MUX, NAND, NOR) was needed: an
AOI21 with its B input left tied and an inverter made an AND of two inverted
valids, an AOI21 with A1 and A2 joined a NOR, and an OA21 with A2 tied an
AND. That cost one inverter, and the OA21 that the write strobe took sent
the read gate to group 0, 24 um from the read multiplexer. The register sits
on ``clknet_leaf_11`` of the decoder's gated clock and enters chain 4
between ``u_config.verdict_counter[551]`` and ``[555]``, 2.4 um of detour;
the nearest leaf, ``clknet_leaf_2``, has no hop between its own flops.

Run r34: the trial, stop winning over a write
---------------------------------------------

The first ECO let a stop win over a write of CONTROL at the same edge. It
routed with no violation in 1.5 s of detailed routing, and the sign-off's
logic and timing groups passed, equivalence with the register under its
spare's name included::

    PASS  equiv        6 of 6 items passed, 123 s
    PASS  slack        36 of 36 items passed, 443 s
    ERROR frozen       0 of 1 items passed, 111 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The [frozen] start was the router's database, which the sign-off's layout
reader refuses. With the DEF written from it the check passed, with no
added, removed, moved or resized cell.

The review of the plan and this trial (Hondara-MTX design review, rows 48
to 54) showed that with a stop winning, a restart written behind a mismatch
is lost or kept by the timing of the mismatch's group alone. A write now
wins at its edge, and the stop term enters run's hold input only. The other
findings changed documents, the [frozen] start and the script's choice of
free spares.

Run r35: the release layout
---------------------------

The ECO with the write winning routed 30 touched nets, and the router
rewired five more that cross the same gcells (``nets_rerouted`` 35). The
mask layers that differ from release 1.3's GDS are M1 to M7 and V1 to V6;
every base layer is unchanged::

    PASS: 13 layers changed, every one a metal or via layer

The new register's paths, from ``make eco-paths`` (extracted, func mode):

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - into the register's D (from ``g_lane[1].u_verdict.return_config``)
     - +450.8 ps
     - +55.6 ps
   * - from the register to ``u_config.run`` D
     - +935.3 ps
     - +62.4 ps
   * - into ``answer_data[1]`` D through the read gate
     - +345.0 ps
     - +27.9 ps
   * - into the register's SI (chain 4)
     - +1,106.3 ps
     - +19.2 ps

No new path needed repair, so no spare buffer or inverter was used for hold
or slew. The flow's own shift report shows 2.8 ps of hold at FF on the
register's SE pin: that report holds the SE pins at 1 by case analysis and
leaves spares out, so the new register's SE is timed from the ``scan_en``
port, which the sign-off holds by case analysis in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run r32)
     - release 1.4 (run r35)
   * - setup at SS, func and shift
     - +265.7, +437.1 ps
     - +266.4, +437.1 ps
   * - hold at FF and SS, worst of both modes
     - +3.7, +17.9 ps
     - +3.7, +17.9 ps
   * - cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - spares, used
     - 396, none
     - 384, 12
   * - hold buffers
     - 317
     - 317
   * - chain 4 length, inverted
     - 1,075, yes
     - 1,076, no
   * - wire length
     - 291,431 um
     - 291,668 um
   * - static drop, VDD and VSS
     - 1.80%, 1.90%
     - 1.80%, 1.90%

Run r36: make signoff from a clean checkout
-------------------------------------------

``make signoff`` on a clean clone of commit b0612e4, with an empty build
folder and an empty home folder, rebuilt release 1.3's layout (final DEF and
netlist byte-equal to run r29's), signed it off, ran its own and view
checks, then built the patched sources, the ECO and its views and signed
them off with their checks. A helper process of this session compiled a
simulation of the bench on four threads during the first minutes of the
run; nothing else ran. Both configurations passed::

    SIGNOFF PASS hondara_mtx: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hondara_mtx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    PASS: 13 layers changed, every one a metal or via layer
    scan_shift PASS 8 chains of 1075/1075/1075/1075/1076/1075/1074/1180 flops shift 64 bits
    idle_power PASS idle 0.375 mW is 3.7% of 10.029 mW under load (limit 15%, typical corner, SPEF)
    hold_buffers PASS 317 hold buffers (limit 350): 32 SI (22 between gate subtrees, limit 49), 141 D, 114 SRAM, 30 logic
    spare_cells PASS 384 spares in 36 groups (...), 12 used and not counted; largest distance 19.2 um (limit 25)
    view_lef PASS ... M6 267 of 1958 tracks open (267 free in the layout), M7 1086 of 3071 tracks open
    view_liberty PASS FF within 0.3 ps, SS within 0.5 ps, TT within 0.3 ps (limit 2 ps ...)

The run ended with exit 0 after 6,972 s. Every own check and both view
checks passed on both layouts. The ECO's figures equal run r35's, whose
record the run's ``record`` check compared (23 of 23 items). The ECO's
``signoff --release`` run on the same build (run r37) had not ended when
this record was written; its verdict is not recorded here. The layout picture
with the used spares ringed is ``runs/r35_layout.png`` (``make
eco-picture``).

Run r37: the ECO's release run
------------------------------

``signoff run signoff/hondara_mtx_eco.toml --release`` ran on a clean clone
of commit f631b85, with the build of run r36 (every stage up to date, no
stage rebuilt), alone on the machine apart from one source edit::

    SIGNOFF PASS hondara_mtx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    exit 0 seconds 1068

CI of commit f631b85, with release 1.4's steps (patched sources, model tests
and lock, design and bench of the patched copy), passed on its landing in
727 s, against 13 minutes 31 seconds before those steps were added. The
time of each step was not measured.

What failed or went unchecked
-----------------------------

- The trial's [frozen] check could not read its start (run r34); it was
  moved to the DEF before any figure was taken from it.
- The flow's own report gives 2.8 ps of hold at FF on the new register's
  SE pin, timed from the ``scan_en`` port; the sign-off does not time that
  pin, since it holds ``scan_en`` by case analysis in both modes.
- The cycle in which run falls is checked by the bench only against a
  write of ``run`` = 0 and against the idle bound, because the ports do not
  show the verdict cycle. The interface's Latency section numbers its
  cycles from the FIFO, and its numbering was not derived again against the
  stop's edge rule.
- The reference model has no generator, so it checks the stop by the value
  of ``run`` in CONTROL answers, not by beats stopping.
- No spare buffer or inverter was needed for hold or slew, so the repair
  path with spares was not exercised.
- Release 1.3's weaknesses stand, since no cell may move in this ECO:
  hold at FF is +3.7 ps, and the chain heads keep their input buffers and
  inverter pairs (review row 45).
