First synthesis and the lane count
==================================

Run: ``make synth`` at commit 7e90ecf, flow/synth.tcl, SS libraries, LVT, RVT and SLVT mapped,
flops in LVT, ideal clocks.

What the tools said
-------------------

From build/flow/reports/.../synth_stat.txt and the netlist::

    58513 1.54E+04 cells
    Chip area for module '\sylph_ce': 15367.393800
    8982 DFFHQNx1, 4953 buffers, 148 clock gates

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - All cells
     - 58,513
   * - Logic cells (buffers and ties left out, as sign-off counts them)
     - 53,552
   * - Flip-flops
     - 8,982
   * - Flops behind a clock gate
     - 95.0%
   * - Standard-cell area
     - about 7,810 um2 (15,367 um2 with the SRAMs' Liberty area)
   * - Vt mix (cells)
     - 61% RVT, 18% LVT, 20.8% SLVT
   * - Worst slack at synthesis
     - +0.2 ps, error squaring in ``u_err``; Booth products +12.7 to +18 ps

Decision
--------

The plan estimated 48,000 cells. With eight lanes we have 53,552 logic cells, 12% above the
estimate. The four multipliers of a lane are about 600 cells each, so a lane is roughly 3,500 cells
and six lanes would bring the count to about 46,500. We keep eight lanes anyway, for two reasons.
The heaviest carrier configuration keeps an eight-lane block about 85% busy, so six lanes (48
cycles per RB) would need 113% of the block and cannot carry it. And the plan's rule is to correct
the planned cell count rather than the lane count. The planned size is therefore corrected to about
58,500 cells (53,500 logic cells). The locked sign-off limits state a planned size of 96,000 cells,
which is twice the requirements' 48,000. That entry is listed in signoff/pending as the project's
own row ``planned_cells``.

Flip-flops are more numerous than the 7,000 we expected, mostly the window caches, the lanes'
filter and window registers and the error pipeline. The 23 ``core_clk`` chains come out at 387 to
388 flops, under the 400 limit with little room to spare.
