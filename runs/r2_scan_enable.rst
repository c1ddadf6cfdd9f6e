Runs r2 to r4: the scan enable
==============================

Run r2 took the complete RTL through synthesis, floorplan, scan swap and
placement for the first time. The reports of the two sign-off modes looked
clean (functional setup slack +350.9 ps), but the layout flow times with
``scan_en`` free, and there it missed badly. Repair found every scan flip-flop
and clock gate failing at its SE pin::

    [INFO RSZ-0094] Found 9195 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 9195 out of 9195 (100.00%) violating endpoints...

The worst of them, at -840.9 ps, ran from ``scan_en`` to the SE pin of
``g_bank[3].u_bank.read_word[56]``, and repair resized 25,471 instances.

``scan_en`` drove 9,195 pins without a planned tree, and the repair spent its
effort on the flip-flops instead: 7,142 of them ended as ``SDFHx4``, the
standard-cell area grew from 5,190 to 6,869 um2, and 12.7% of the cells
became SLVT.

Run r3 added a fan-out limit of 24 to the flow's constraints, which gave
``scan_en`` a tree, and still missed by 862 ps. The path now ran from the
delay of ``scan_en`` against one clock into the flip-flops of the other::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_obs_fifo.storage[2][77]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_trace)
    ...
    -727.4   slack (VIOLATED)

The two clocks are asynchronous, so the timer paired the closest edges of
1250 and 1666 ps. Run r4 holds each of the two delays of ``scan_en`` to its
own domain with a false path through the port in the flow's constraints
alone, since the sign-off modes hold ``scan_en`` constant.

.. list-table::
   :header-rows: 1

   * - run
     - flow constraints
     - functional setup slack
     - standard-cell area
     - cells
     - SLVT
   * - r2
     - -840.9 ps
     - +350.9 ps
     - 6,868.7 um2
     - 39,134
     - 12.7%
   * - r3
     - -862.1 ps
     - +332.5 ps
     - not measured
     - not measured
     - not measured
   * - r4
     - met, no setup repair needed
     - +291.0 ps
     - 5,969.6 um2
     - 36,577
     - 0.4%

Hold was repaired in every run. Clocks are ideal up to placement, so none of
these figures include the clock tree.
