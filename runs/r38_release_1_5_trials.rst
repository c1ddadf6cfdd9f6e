Runs r38 and r39: release 1.5's layout changes, each alone
==========================================================

Release 1.5 is laid out again from synthesis of release 1.4's folded
sources, in release 1.3's frame. Run r38 takes those sources through
release 1.3's flow unchanged, up to global routing, as the baseline of the
trials. Runs r39a, r39b and r39c each add one of the three layout changes
of the release to r38, in a build of their own, and stop at global routing,
so that each change's effect on hold is seen alone. Synthesis gave 34,429
cells in every run. Figures are the flow's own report at global routing,
with propagated clocks, FF and SS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup func, shift (ps)
     - hold FF func, shift (ps)
     - hold buffers
     - edges over capacity
   * - r38
     - none (release 1.3's flow)
     - +206.9, +382.5
     - +6.0, -2.3
     - 329
     - 56
   * - r39a
     - chain heads
     - +241.6, +403.4
     - +4.6, -2.6
     - 326
     - 52
   * - r39b
     - spare groups and kinds
     - +178.1, +364.9
     - +5.8, +4.0
     - 302
     - 49
   * - r39c
     - SRAM clock step
     - +222.3, +402.4
     - +6.2, -0.5
     - 267
     - 48

The negative shift figures are clock-gate SE pins, which the flow's report
times from the ``scan_en`` port while the sign-off holds ``scan_en`` by case
analysis (review row 53); in r38 the worst is ``clockgate$_403/SE`` at
-2.3 ps and the next endpoint, a D input, is at +3.8 ps.

SRAM clock step (r39c)
----------------------

In release 1.3 the step that moves an SRAM's clock buffer one level up put
the buffer beside the tree buffer that it climbed past, and was taken back
for ``g_bank[2]`` and ``g_bank[3]`` because the lead fell: the buffer then
drove a long wire back to the SRAM. r38 shows the same::

    g_bank\[2\].u_bank.u_sram.u_ram: step above clkbuf_3_0__f__09348_ taken back (lead 10.0 to 14.5 ps, setup 385.8 ps, a register clock moved 8.1 ps)
    g_bank\[3\].u_bank.u_sram.u_ram: step above clkbuf_3_0__f__09348_ taken back (lead 6.7 to -1.6 ps, setup 436.0 ps, a register clock moved 8.1 ps)

The step now also tries the buffer left beside the SRAM and halfway, with
the same bounds. Both banks then climbed (leads 9.6 to 25.2 ps and 6.7 to
28.9 ps), and hold buffers at global routing fell from 329 to 267. The two
log SRAMs still stop at 9.8 and 12.0 ps: beside the SRAM their leads would
be 35.8 and 38.5 ps, but a register clock moves by 13.7 ps, beyond the
5 ps bound.

Spare groups (r39b)
-------------------

Centres are now chosen among the occupied bins outside every macro's box
grown by 2.5 um and more than 4 um from the root clock gates. Every group
also holds NAND2x1, NOR2x1, XOR2x1 and AO22x1 (with a group inverter, a
two-input multiplexer), so each group has 15 spares and three tie cells.
The placement gave 31 groups (release 1.3: 36), 558 spare and tie cells,
every placed cell within 20 um of a centre, and 302 hold buffers. The
spare check's distance after legalization, and the area and leakage of the
spares, were not measured on this run.

Chain heads (r39a)
------------------

The re-stitch now drives each chain from a new BUFx2 beside its scan
input, so the buffers, inverter pairs and delay cells that placement left
between the port and the placement's first flip-flop lose their load and go
with the clean-up (15 cells). Each of the six cuts of the tree order may
move by up to 16 units to the flip-flop nearest the pins, and the bodies
go to the scan inputs by the least sum of head distances; tail bit ``i``
stays with ``scan_in[i]``. The scan inputs sit within 0.7 um of each other
on the south edge, so the assignment changes little, and the tree order
keeps most heads far from them::

    scan_in[0]: head 58.3 um from its pin (equal cut in index order 223.1 um)
    scan_in[1]: head 69.7 um from its pin (equal cut in index order 77.0 um)
    scan_in[2]: head 75.2 um from its pin (equal cut in index order 84.5 um)
    scan_in[3]: head 161.7 um from its pin (equal cut in index order 176.8 um)
    scan_in[4]: head 92.6 um from its pin (equal cut in index order 105.4 um)
    scan_in[5]: head 59.7 um from its pin (equal cut in index order 65.7 um)
    scan_in[6]: head 222.5 um from its pin (equal cut in index order 61.8 um)

The sum falls from 794 to 740 um. Chains hold 1,059 to 1,095 flip-flops.
Six of the eight heads were short of the hold margin before repair, which
pads them. Head wire lengths and the shift-mode hold on the head hops need
a routed layout and were not measured.

Run r40: the three together
---------------------------

The committed flow, with all three changes, reached global routing with
setup at +237.4 ps (func) and +380.4 ps (shift), hold at FF +2.0 ps (func)
and +4.5 ps (shift), 264 hold buffers and 35 gcell edges over the adjusted
capacity. Every SRAM bank leads its launch by 16.3 to 34.0 ps; the log
SRAMs by 7.4 and 9.6 ps. The placement differs from r39a's, so the heads
moved too (5.7 to 218.8 um, sum 690 um, against 718 um with the cuts in
index order on this placement); the head of ``scan_in[6]`` is again the
farthest. The two worst FF hold endpoints in func mode are the D inputs of
``u_log.log_valid`` (+2.0 ps) and ``u_generator.stim_valid`` (+4.7 ps), the
registers that take ``log_ready`` and ``stim_ready``, whose port budgets
follow the registers' mean clock arrival. Global routing's estimate is
below the 7 ps margin there.

The same layout then routed with no violations (wire length 288,281 um)
and went through the flow's final stage. Its own report after extraction
gives::

    setup wns 251.4 tns 0.0 hold wns 9.1 slow 2.0 fast
    setup wns 383.8 tns 0.0 hold wns 22.8 slow 4.5 fast
    u_generator.stim_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  148.13  150.10    1.97 (MET)

Hold at FF is +2.0 ps on the register behind ``stim_ready``, below release
1.4's +3.7 ps, so the layout does not yet meet the release's aim. The
sign-off was not run on it.

What failed or went unchecked
-----------------------------

- The first trial of the chain heads stopped in the tree stage: the edit
  had removed the helper that connects each flip-flop's scan output.
- Only run r40 was routed, and no run was signed off. Own checks (scan shift, spares, hold buffers) were not
  run on them.
- Hold at FF was not classified by path class on these layouts.
