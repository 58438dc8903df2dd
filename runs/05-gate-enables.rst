Clock-gate enables after the tree
=================================

Run E: ``make grt`` at commit 9b5f15c (the reset pin taken out of the gate enables, outline
frozen) with a trial flow step that is not in the repository. The trial moved each coarse gate's
enable register onto the net that clocks its gate after the tree was built, and the scan stitch
put those twelve registers at chain ends. The run was stopped in the repair after global routing.
The figures below are from OpenSTA on 4_cts.odb with the flow's SDC, SS libraries and placement
parasitics.

What the tools said
-------------------

::

    [INFO FLW-0406] Stitched 24 chains: 386 to 389 core_clk flops, 78 cfg_clk flops, 2 synchronizer
      first stages kept off the ends, 12 clock-gate enable registers at the ends.
    [INFO FLW-0604] Moved 12 clock-gate enable registers onto their gates' clock nets.
    worst slack max -148.97
    tns max -11189.70
    [INFO RSZ-0046] Found 5417 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4869 hold buffers.

The worst setup path ran from the reset pin into the moved enable register::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_sched.ing_en$_SDFF_PN1_
     575.1  575.1   clock network delay (propagated)
     470.0 1045.1 ^ input external delay
            1239.0   data arrival time
     181.4 1122.4   clock network delay (propagated)
            -149.0   slack (VIOLATED)

Diagnosis
---------

- The enable registers reset to 1 synchronously, so the reset pin's 470 ps budget, counted from
  the registers' mean arrival (575 ps), ends about 400 ps early at a register on the gate's clock.
  Moving the registers traded the enable path for a worse one.
- With the reset force gone from the enable logic, the enable pin of each coarse gate is driven
  straight by its register. From a leaf register (about 600 ps) the gate's enable arrives near
  700 ps against a requirement near 1,050 ps, so the move is not needed at all.
- The finer gates that synthesis adds sit 390 to 525 ps down the tree and take their enables from
  logic with the same skew, about 1 ps of slack on the worst (u_ingest write counters).
- Register clock arrivals by unit (ps): lanes 498 to 592, window 489 to 581, stores 494 to 601,
  error 559 to 592, output 560 to 561, ingest 592 to 614, register file 585 to 625. The ingest's
  pilot registers sit about 50 ps after the mean, which gave the worst hold paths from the pilot
  pins (-118 ps before repair).
- The scan_en bound into the ``cfg_clk`` registers (one core period from the core tree's mean
  arrival) missed by 120 ps, as in the first clock-tree trial.
- Global routing had no overflow: 18% of all tracks used, M2 35%, M3 28%, M4 22%.

Fixes that follow
-----------------

1. The enable registers stay on the free tree (the trial step and the chain-end rule were dropped).
2. The flow's bound from scan_en into ``cfg_clk`` is two core periods.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock-tree probe 2
     - Run E
   * - Worst setup (ps)
     - -167.9 (gate enable)
     - -149.0 (reset pin into a moved enable register)
   * - Worst gate enable slack (ps)
     - -167.9
     - +0.9 (a synthesized gate)
   * - Hold buffers
     - not run
     - 4,869
   * - Global-route overflow
     - not run
     - 0
