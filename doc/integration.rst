Integration notes
=================

Sylph-CE is one flat hard block per receive antenna. The pilot LS estimator abuts on the west, the
MIMO detector on the east, and the register bus and scan on the north. This note lists what the
top level must provide and what it can rely on. Ports and registers are in doc/interface.rst.

Neighbors
---------

- The west neighbor keeps a credit counter that ``core_rst_n`` resets to one. It sends a
  port-symbol only with a credit in hand, as one burst with ``pil_valid`` high on every cycle, and
  its first pilot no earlier than four cycles after the ``crd_valid`` pulse that gave the credit.
- The east neighbor takes one estimate per ``est_valid`` cycle. There is no backpressure.
- Reach-back works only when a port's DMRS symbols follow each other directly. Interleaved ports
  are processed correctly but without the previous symbol.
- ``core_rst_n`` must be low for at least 40 ``core_clk`` cycles and ``cfg_rst_n`` for at least
  4 ``cfg_clk`` cycles. Both are synchronous to their own clock.
- ``cfg_clk`` must stay at least four times slower than ``core_clk``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Clock
     - Budget at the block's pins
   * - ``pil_*`` inputs
     - ``core_clk``
     - arrive by 330 ps after the clock edge
   * - ``crd_valid`` output
     - ``core_clk``
     - 375 ps left to the neighbor
   * - ``est_*`` outputs
     - ``core_clk``
     - 375 ps left to the neighbor
   * - ``reg_*`` and scan
     - ``cfg_clk``
     - 5 ns in and out
   * - ``core_rst_n``
     - ``core_clk``
     - arrives by 470 ps

Budgets count from the mean clock arrival at the block's port registers.

Power and bumps
---------------

We assume, until the chip publishes its bump map, that each rail is fed from bumps on a 50 um pitch
in both directions, VDD and VSS offset by 25 um, and that each bump is a 16 um pad that feeds every
M9 strap crossing under it. The block's M8 and M9 straps run in the chip's directions. The static
drop limit of 2.5% per rail is the block's own share, and the chip's grid adds its own drop on top.

Pin order
---------

The floorplan script places ``pil_*`` and ``crd_valid`` on the west edge, ``est_*`` on the east
edge and all other ports on the north edge, with none on the south edge, buses together in
ascending bit order. ``make pin-order`` writes the order with each pin's position and layer to
runs/pin_order.txt, which is the published list for the neighbors. The outline is fixed with the
RTL freeze, so the order changes only with the pin script.

Hand-off views
--------------

``make views`` writes the block's views for the chip into build/views/:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - sylph_ce.lef
     - abstract with the occupied layers blocked
   * - sylph_ce.v, sylph_ce_pg.v
     - netlist without physical cells, and with supplies and every cell for LVS
   * - sylph_ce_slow.lib, sylph_ce_fast.lib
     - timing models at SS and FF, each written in a session with only its own corner loaded
   * - sylph_ce_slow.spef, sylph_ce_fast.spef
     - parasitics of the final layout, one extraction serving both corners
   * - sylph_ce_func.sdc, sylph_ce_shift.sdc
     - the block's constraints in each mode

The models are written without a driving cell on the ports, so that the chip's own drivers are not
counted twice, and they cover the functional mode only, since ``scan_en`` is held at 0 there. The
mode SDCs place the port budgets at the tree's mean arrival with the ``at_mean_arrival`` procedure
of the sign-off tool's sdc.tcl, which a chip-level run must also source.
