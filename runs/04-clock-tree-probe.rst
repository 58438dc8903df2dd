Clock-tree trial on the first placement
=======================================

Runs: ``make grt`` from the placement of run C (commit 3772eab), stopped during the clock-tree
step's setup repair, and a separate probe that builds the stock tree on the same 3_place.odb
(``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets``), reads the flow SDC again
with the tree built and reports SS timing with propagated clocks and placement parasitics. Neither
run reached routing. Nothing here is a sign-off figure.

What the tools said
-------------------

The flow's repair after the tree made no progress on its worst endpoint::

    1250* | ... | -260.410 | -12552.1 | -16159.7 | 662 | u_gate_ing.u_icg/ENA

The probe::

    worst slack max -495.68
    tns max -34161.12
     642.57 source latency u_sched.ing_en$_SDFF_PN1_/CLK ^
    -176.93 target latency u_gate_ing.u_icg/CLK ^
     493.63 setup skew

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_gate_ing.u_icg (rising clock gating-check end-point clocked by core_clk)
        640.8  640.8   clock network delay (propagated)
        470.0 1110.8 v input external delay
        ...
               1493.1   data arrival time
        176.9 1117.9   clock network delay (propagated)
               -495.7   slack (VIOLATED)

Diagnosis
---------

- The stock tree has about 640 ps of insertion delay at the registers. The platform estimates
  clock wires at 51 ohm/um, and M5 has 19.
- The coarse clock gates sit about 180 to 230 ps down the tree, so every path into a gate's enable
  pin is launched about 420 ps later than it is captured. This is the review's known risk of gate
  enables timed against the early clock.
- The worst of these paths is the reset force of the coarse gates (DR-09), which runs from the
  ``core_rst_n`` pin. Its 470 ps budget counts from the mean arrival at the registers, 640 ps, and
  the gate captures it at 177 ps.
- The next are the schedule's enable flops (``u_sched.ing_en`` and the lane enables), clocked at
  the leaves, with logic after them.
- The flow SDC's ``scan_en`` reaches the ``cfg_clk`` scan flops' enable pins about 200 ps late for
  the same reason (the port is timed on ``core_clk``, whose mean arrival is 640 ps, and the
  ``cfg_clk`` flops sit at 200 ps). This path exists only in the flow's SDC, because both sign-off
  modes hold ``scan_en``.

Fixes that follow
-----------------

1. Each coarse gate's enable comes straight from a flop of its own, clocked on the ungated clock,
   with the reset force registered into it. After the tree, the flow moves those flops' clock pins
   onto the net that feeds their gate, so flop and gate share the early clock, and the path into
   the flop has a whole cycle.
2. The tree is built with clock wires estimated on M5, a BUFx12 buffer list, and the SRAM clock
   pins taken off the macro tree and hung on the register tree after it, as the tool notes advise.
3. The flow SDC times ``scan_en`` into the ``cfg_clk`` flops against ``cfg_clk``.

Figures before the fixes: setup WNS -495.7 ps, TNS -34,161 ps with propagated clocks at SS. Hold,
routing, overflow and DRC were not reached.

Second trial
------------

Fix 2 went into the flow (flow/hooks/cts_prepare.tcl and cts_repair.tcl, ``CTS_BUF_LIST``). A
second probe ran it on a placement whose netlist also carried a trial version of fix 1 (one enable
flop per gate, not yet moved onto the gate's clock). That RTL was withdrawn afterwards and is not in
the repository, so these figures describe the tree settings only::

    [INFO FLW-0602] Took 7 SRAM clock pins off the clock tree.
    worst slack max -167.85
     576.53 source latency u_gate_ing_en.en$_DFF_P_/CLK ^
    -129.22 target latency u_gate_ing.u_icg/CLK ^
     387.20  680.03 latency
             292.83 skew
    worst slack min -129.10

Insertion at the registers fell from about 640 ps to 384 to 680 ps, and the skew between gated and
free branches is still about 230 to 290 ps.

The trial of fix 1 showed its costs. With the reset force registered, the output unit's pin
registers can no longer be reset by the first reset edge, which the interface note requires, so
the output unit had to move to the free clock and its gate went away. The registered force also
cannot open the gates in a one-edge reset, and the path from ``core_rst_n`` into the enable flop
stays about 40 ps short once that flop is clocked early. A better form, to be tried next, resets
the schedule's enable registers to 1 so that the pin leaves the enable path altogether, with the
interface note's reset rule restated for the third reset edge. The skew between gated and free
branches needs the gated branches balanced as well.
