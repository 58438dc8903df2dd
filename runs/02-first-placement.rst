First placement at 941 ps
=========================

Runs: ``make place`` three times on the full design, four threads, OR_SEED 7. Timing read with
OpenSTA on 3_place.odb at SS (LVT, RVT and SLVT libraries, SRAM typical view), placement
parasitics, the flow's SDC with its 5% derates and 28 ps setup uncertainty, ideal clocks.

Run A: scan port gates on the shift enable's timing
---------------------------------------------------

The stitching script had put AND gates behind ``scan_in`` and ahead of ``scan_out``, so that the scan
ports carry no path in functional mode (signoff's ``constrained`` check had found 24 unconstrained
scan inputs and outputs without them). The first timing read showed::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_err.sum[125]$_DFFE_PP_ ... /SI
    ...  330.0  input external delay
    ...  1061.3 data arrival time
                -170.1   slack (VIOLATED)

and a -5,077 ps path from ``scan_en`` through ``scan_out_gate_23`` to ``scan_out[23]`` under the
941 ps bound that the flow SDC sets from ``scan_en`` into ``cfg_clk``. Both are paths of a signal
that is static through a shift. Fixes: the flow SDC times ``scan_en`` from the clock edge (input
delay 0, with the reason in a comment), false-paths ``scan_en`` to the scan outputs, and the shift
SDC holds the port gates' enable pins at 1 as it does the scan flops' enables.

Run B: Booth products
---------------------

With that fixed, the functional paths remained::

    worst slack max -73.13
    tns max -5472.88
    g_lane[7].u_lane.prod_ri[14]$_DFFE_PP_/D  884.15  957.28  -73.13 (VIOLATED)

Of 233 failing endpoints 198 are lane product registers, the rest the error squaring and
``est_i`` rounding. The product path is 28 cells from the operand isolation register through the
Booth row sum. The flow had run setup repair only at the floorplan, on ideal wires. We added setup
repair after global placement (flow/hooks/place_repair.tcl, ahead of legalization). The Booth row
sum is being restructured as an explicit carry-save tree as the RTL fix.

Run C: result
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B
     - Run C
   * - WNS at SS (ps)
     - -73.1
     - -37.2
   * - TNS (ps)
     - -5,473
     - -235
   * - Failing endpoints
     - 233
     - 47
   * - Cells (placed, no taps)
     - 58,455
     - 62,435
   * - SLVT share
     - 
     - 15.9%
   * - Standard-cell area (um2)
     - 
     - 8,828
   * - Utilization (design area)
     - 
     - 55%

The die is 226.368 x 141.480 um (core 219.456 x 137.160 um), 54.1% utilized at floorplan,
aspect 1.600. scripts/check_floorplan.py passes all 194 rules on the placed database (SRAM
positions, facing and channels of 12.01 um, pin sides, routing layers, 24 chains of 387 to 388 and
78 flops, each in one clock domain). ``signoff run --early`` on the globally placed database gives
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing.

Run D: carry-save Booth rows
----------------------------

The Booth row sum was rewritten as an explicit carry-save tree with the correction entering as
bits of columns 6 and 7 (commit 52dfd3b, proved equal to the old multiplier over all 2^24 pairs).
The flow reran from synthesis with nothing else changed::

    worst slack max -4.32
    tns max -9.00
    g_lane[5].u_lane.prod_rr[14]$_DFFE_PP_/D  884.68  889.00   -4.32 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Run D
   * - WNS at SS (ps)
     - -37.2
     - -4.3
   * - TNS (ps)
     - -235
     - -9.0
   * - Failing endpoints
     - 47
     - 3
   * - Cells after synthesis (logic cells)
     - 58,455
     - 56,466 (51,546)
   * - Cells placed, no taps
     - 62,435
     - 55,398
   * - SLVT share
     - 15.9%
     - 11.7%
   * - Standard-cell area (um2)
     - 8,828
     - 8,219
   * - Die (um)
     - 226.368 x 141.480
     - 225.072 x 140.670

Placement repair now needed only 17 resizes. The floorplan check passes all 194 rules (54.0% at
floorplan, aspect 1.600, chains of 387 to 388 and 78 flops).

What was not run: clock tree, routing, hold, power and drop. The timing above has ideal clocks.
