Integration notes
=================

Sylph-CE is one flat hard block per receive antenna, 225.072 x 140.670 um, closed on ASAP7 at
1.0625 GHz. The pilot LS estimator abuts on the west, the MIMO detector on the east, and the
register bus, scan, clocks and resets enter on the north edge. The south edge has no pins. The
modem carries four instances. This note gives what the chip must provide and what it can rely on.
Ports and registers are specified in the interface note (Sylph-CE interface), and the figures
come from run M (run record Run M: the rest of a burst), which is release 1.4. Where its figures
differ from those of release 1.3 (run L), both are given.

Figures that rest on the SRAMs' typical-only views are marked as estimates. These are the power
figures that include the SRAMs, the static drop, and the timing of paths through the SRAMs.

Four instances
--------------

We assume that the four instances stand in one column, all in the same orientation (R0) and at the
same x, with the detector to the east of the column. Each instance faces the pilot estimator
outputs of its antenna on the west and the detector's inputs for that antenna on the east.

- The abstract blocks M1 to M9 over the whole block, so nothing of the chip can be routed across an
  instance. The register bus, scan, clocks and resets of each instance must reach its north pins
  through a channel along its north edge, which the south edge of the instance above leaves free
  of pins.
- A pitch of 150 um between instances (a channel of 9.33 um) keeps every instance at the same
  phase of the 50 um bump grid, so the feed points and the drop below hold for all four. At any
  other pitch the feed points of some instances differ, and their drop has not been analyzed.
- Mirrored or rotated placements move the pins against the neighbors and the supply straps against
  the bumps, so they are not supported.

The four instances share ``core_clk``, ``cfg_clk``, ``scan_en`` and the supply grid, and they can
share their resets. Each instance has a register port and 24 scan chains of its own, so the chip
decodes which instance a transfer is for. Four instances at full load draw about 250 mW at TT (an
estimate, four times the figure below).

Neighbors
---------

- The west neighbor keeps a credit counter that ``core_rst_n`` resets to one. It sends a
  port-symbol only with a credit in hand, as one burst with ``pil_valid`` high on every cycle, and
  its first pilot no earlier than four cycles after the ``crd_valid`` pulse that gave the credit.
- The east neighbor takes one estimate per ``est_valid`` cycle. There is no backpressure.
- Reach-back works only when a port's DMRS symbols follow each other directly. Interleaved ports
  are processed correctly but without the previous symbol.

The pins of the west and east edges are listed with their offsets under Pin order below. The
pilot estimator's outputs must face our west pins in the same order and at the same heights,
measured from our south corner, and the detector's inputs must face our east pins in the same way.
The floorplan script places the pins by one rule:

- ``pil_*`` and then ``crd_valid`` on the west edge, ``est_*`` on the east edge, from the south.
- Within a group, ports in the order of their names, each bus with its bits ascending along the
  edge.
- On the west and east edges the pins are spread evenly on M4 tracks from 4 um above the SRAMs at
  that end (the pilot stores on the west, the coefficient store on the east) to the top of the
  core, so that no pin has to cross a macro.
- On the north edge, on M5 from the west: ``scan_in``, ``scan_en``, the ``reg_`` inputs, the clocks
  and resets, the ``reg_`` outputs and ``scan_out``.

The outline is fixed with the RTL freeze, so the order changes only with the pin script.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Source and use
   * - ``core_clk``
     - 941 ps (1.0625 GHz)
     - The chip's core clock. It must be the same clock, from the same root, as the pilot
       estimator's output registers and the detector's input registers, because both interfaces
       are single-cycle paths.
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - The register bus master's clock, asynchronous to ``core_clk``. It must stay at least four
       times slower than ``core_clk``, and no slower than 100 MHz, because the minimum core reset
       covers three 10 ns periods.

In shift mode the tester drives both clocks at 10 ns.

The port budgets count from the mean clock arrival at the block's port registers, which in run M
is 389 ps at SS, 298 ps at TT and 247 ps at FF (run L, release 1.3: 383, 296 and 247 ps), with every
port register within 21.6 ps of that mean at SS (sign-off's limit 47 ps). The chip's tree must
clock the neighbors' port registers near that arrival. The models carry the block's insertion
delay (``min_clock_tree_path`` and ``max_clock_tree_path``). For ``core_clk`` in run M it is 344 to
421 ps at SS and 219 to 265 ps at FF (release 1.3's models: 347 to 400 ps and 222 to 264 ps), and
for ``cfg_clk`` 85 to 106 ps at SS and 57 to 71 ps at FF (release 1.3: 97 to 105 ps and 65 to
70 ps). At TT, for which no model is handed off, a model written the same way from run M's final
database (scripts/views_timing.tcl with the TT libraries) gives 268 to 320 ps for ``core_clk`` and
67 to 84 ps for ``cfg_clk``. Because the port registers sit that far down the tree, the models show
negative setup and large hold figures on the inputs against the clock pin (``pil_valid`` at SS,
falling: -125 ps setup, 267 ps hold; release 1.3: -224 ps, 295 ps).

Resets
------

Both resets are active low and synchronous, so the chip must assert and release each one on the
clock that it belongs to, within the budgets below. ``core_rst_n`` is taken into one register
beside its pin, which then drives the core's reset. Each reset can be used alone:

- ``core_rst_n`` alone clears the core, including the credit count. The west neighbor's credit
  counter must be reset by the same ``core_rst_n``, or the two counts disagree. Once the reset
  has acted, no estimate or credit leaves, so note that a reset in mid-symbol ends the estimate
  stream without ``est_last``. A register transfer in flight is completed after the reset, so the bus
  master need not repeat it.
- ``cfg_rst_n`` alone clears the register port's handshake and ``reg_ack``, and discards a held
  write that is still waiting. Pilots and estimates are not affected.

The minimum length of each reset is given in the interface note (Sylph-CE interface, section
Resets). The chip's reset controller must hold each reset at least that long.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The master drives ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block raises ``reg_ack`` when the access
is complete, with ``reg_rdata`` valid for a read. The master then lowers ``reg_req``, the block
lowers ``reg_ack``, and only then may the next request start.

A plain access takes about 10 ``cfg_clk`` cycles. A write to ``ACTIVE`` or ``COEF_WRITE`` waits
until the engine has drained, which can take about one port-symbol, and no credit is sent in the
meantime. The bus master must not time out within that wait. The details are in the interface
note (Sylph-CE interface, section Register port).

Timing budgets
--------------

The budgets are the mode SDCs' port delays, counted from the mean clock arrival at the port
registers. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Ports
     - Clock
     - Kind
     - func (ps)
     - shift (ps)
   * - ``pil_*``
     - ``core_clk``
     - input
     - 330
     - 330
   * - ``crd_valid``, ``est_*``
     - ``core_clk``
     - output
     - 375
     - 375
   * - ``core_rst_n``
     - ``core_clk``
     - input
     - 470
     - 5,000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``cfg_rst_n``
     - ``cfg_clk``
     - input
     - 5,000
     - 5,000
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output
     - 5,000
     - 5,000
   * - ``scan_en``
     - ``core_clk``, ``cfg_clk``
     - input
     - held at 0
     - 5,000
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``core_clk``
     - input, output
     - none
     - 5,000
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``cfg_clk``
     - input, output
     - none
     - 5,000

An input budget is the latest arrival at the pin, and an output budget is the time left to the
neighbor. The SDCs place the budgets at the tree's mean arrival with the ``at_mean_arrival``
procedure of the sign-off tool's sdc.tcl, which a chip-level run must also source. The models are
written without a driving cell on the ports, so that the chip's own drivers are not counted twice,
and they cover the functional mode only.

Scan
----

All 8,992 flip-flops are scan flip-flops (``SDFH``). There are 24 chains, and none mixes clock
domains.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - Chains
     - Clock
     - Flip-flops
     - Output
   * - 0 to 22
     - ``core_clk``
     - 379 to 395
     - inverted in the odd-length chains (0, 1, 4, 6, 10, 16, 20, 22), true in the others
   * - 23
     - ``cfg_clk``
     - 78
     - true

``SDFH`` has only ``QN``, so each flip-flop inverts, and a chain returns its input inverted when its
length is odd. The chains are stitched again after the clock tree is built, in the order of a
depth-first walk of each clock tree, so that a chain runs through the flip-flops of one leaf buffer
and then its siblings. Each chain's flip-flops, in shift order, with the polarity of each one's value
against the ``scan_in`` bit and of the ``scan_out`` bit against that value, are in the scan view
views/sylph_ce_scan.txt. Its header gives the format. The order follows each release's clock
tree, so patterns and a scan set-up made from release 1.3's view load wrong values in release 1.4,
and must be made again from this view. The longest chain takes 396 shift cycles.

The shift protocol is as follows:

- Raise ``scan_en`` and keep it high for the whole shift. It must arrive within 5 ns after the
  clock edges (0 to 5,000 ps against both clocks). It also holds the clock gates open.
- Run both clocks at 10 ns. Drive ``scan_in`` and sample ``scan_out`` at the falling edge.
- Hold ``core_rst_n`` and ``cfg_rst_n`` high. The shift simulation holds the functional inputs
  at 0.

While ``scan_en`` is low, ``scan_in`` is ignored and ``scan_out`` is held low. A shift of every
chain on the final netlist passes (24 of 24 in run M), with every flip-flop's state checked against
the scan view. No capture mode is constrained, and no test patterns exist. In run M shift mode
meets hold at every corner (+25.1 ps at SS, +16.6 ps at TT, +10.0 ps at FF), and every port, the scan
ports among them, has its buffer.

Supplies and bumps
------------------

The abstract has its supply pins on M9 only, where they are the block's top straps:

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Pin
     - Layer
     - Straps
     - Shapes
   * - ``VDD``
     - M9
     - 25
     - 1.6 um wide, from x = 7.956 um every 8.64 um, y = 2.151 to 138.519 um
   * - ``VSS``
     - M9
     - 26
     - 1.6 um wide, from x = 3.636 um every 8.64 um, y = 2.151 to 138.519 um

The M8 and M9 straps run in the chip's directions. Below them the grid has M7 straps, M5 and M6
straps, M1 and M2 rails, and a macro grid to the SRAMs' M4 supply pins. Signals route on M7 and
below. The core grid stops 2.0 um beside each SRAM and 1.5 um above it, so that every rail of the
block, the first rows above the SRAMs among them, meets a via stack up to the straps within 6.0 um.

Until the chip publishes its bump map, we assume that each rail is fed from bumps on a 50 um pitch
in both directions, VDD at (12.5, 12.5) um from the block's south-west corner and VSS offset by
25 um in x and y. Each bump is a 16 um pad that feeds each M9 strap of its net crossing under it,
at the middle of the crossing. flow/bumps.py derives the feed points from the floorplan into
signoff/sylph_ce.power.toml, 33 for VDD and 24 for VSS, and sign-off's drop analysis uses them.

Static drop
-----------

The block's limit is 2.5% per rail at full load. It is the block's share of the chip's budget,
measured from the bump feed points to the cells. The chip's drop from its supply to the feed points
adds to it, so the chip must keep that part within its total budget less 2.5%.

In run M the worst drop at full load is 1.38% (9.7 mV) on VSS and 1.18% (8.3 mV) on VDD, both
in the SRAM row; elsewhere VDD reads 0.75% on the pilot side, 0.82% in the lanes and 0.83% at the
east end (scripts/ir_regions.py on the sign-off's drop analysis, run record Run M: the rest of a
burst). Run L read 1.51% on VSS and 1.37% on VDD. Run J read 3.08% on VDD, at the end of the first row above a
coefficient bank, whose rail the grid then fed only at its other end. Fifth load and idle were not
analysed for drop. These are estimates, because the analysis adds 3.0 mW for each 256x128 SRAM and
1.8 mW for each 256x64 SRAM.

Power
-----

Power at TT from the testbench's three workloads on the run M database (sign-off's power runs of
the closing ``make signoff``, read by scripts/power_ratios.py). Standard cells are sign-off's
figures. Each SRAM is an estimate: the specification's figure (3.0 mW for each 256x128 and 1.8 mW
for each 256x64 SRAM, given for IR at full load) scaled by its access rate in the workload over
its access rate at full load, an access being one pulse of its gated clock in that workload's
activity on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Workload
     - Total (mW, estimate)
     - SRAMs (mW, estimate)
     - Standard cells (mW)
     - Sign-off's total (mW, reported only)
   * - Full load
     - 41.32
     - 17.40
     - 23.92 (run L 24.20)
     - 50.03
   * - Fifth load
     - 10.74
     - 4.10
     - 6.64 (run L 6.70)
     - 26.78
   * - Idle
     - 1.34
     - 0.00
     - 1.34 (run L 1.32)
     - 19.64

Each SRAM's clock stands behind its own gate, opened by its access. At full load the three
coefficient SRAMs are accessed in 85% of core_clk cycles and the four pilot stores in 2 to 6%; at
fifth load in 20% and under 1.3%; idle not at all. Sign-off's own totals add the full figures,
17.4 mW, to every workload, and also carry the macros' typical-model power (8.7, 2.7 and 0.9 mW),
which the estimate leaves out since the specification's figure stands for the whole macro. The
chip's power budget should take the estimates for fifth load and idle and the full figures for
full load; both sets are estimates until the SRAMs have power views.

Hand-off views
--------------

``make views`` writes the block's views for the chip into build/views/, and checks each against the
database that it came from. ``make views-commit`` copies the abstract, the two models, the scan view
and the pin order into the repository, where sign-off's rebuilt check holds them to the ones just built (the
models within 1% or 0.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents
     - Committed
   * - sylph_ce.gds
     - final layout, with the SRAMs as empty cells because their models have no layout
     - no
   * - sylph_ce.lef
     - abstract with the signal pins on M4 and M5, the supply pins on M9, and M1 to M9 blocked
       over the whole block
     - views/
   * - sylph_ce.v, sylph_ce_pg.v
     - netlist without physical cells, and with supplies and every cell for LVS
     - no
   * - sylph_ce_slow.lib, sylph_ce_fast.lib
     - timing models at SS and FF, each written in a session with only its own corner loaded
     - views/
   * - sylph_ce_slow.spef, sylph_ce_fast.spef
     - parasitics of the final layout, one extraction serving both corners
     - no
   * - sylph_ce_func.sdc, sylph_ce_shift.sdc
     - the block's constraints in each mode
     - no
   * - sylph_ce_scan.txt
     - each scan chain's flops in shift order, with the polarity of each flop's value against the
       ``scan_in`` bit and of the ``scan_out`` bit against the flop's value
     - views/
   * - pin_order.rst
     - the pin order below
     - doc/

The check holds the abstract's pins and M9 straps to the database, and the size of the abstract and
of the GDS to the die. For six outputs and seven inputs of each model it compares the
clock-to-output, setup and hold figures with the full timer on the routed database, within 0.5 ps.
It also requires each clocked output to be faster at FF than at SS, counts the netlists'
instances master by master against the database, and compares the GDS, SPEF and SDC with their
sources. The scan chains are traced again from each ``scan_out`` back to its ``scan_in`` and
compared with the scan view flop by flop.

Revision 2
----------

Revision 2 (doc/plan.rst, Groups and selection) adds the fixed-candidate mode and reads ID
0x5943_0002. It exists as patches over this RTL (eco/), with the same repairs as release 1.4, and
its bench passes. It is not released and has no layout of this release: it was built as a
functional ECO on release 1.2's routed layout, whose routing and DRC checks failed on
corner-to-corner spacing (runs/19-eco-rev2.rst), and its views under views/eco belong to that
layout and are not for tape-out. For revision 2 the chip would change only firmware (ID, ``FIX``
and ``FIX_CAND`` in ``ACTIVE``), scan patterns and timing models; the outline, pins, pin order and
supplies would stay.


Pin order
---------

.. include:: pin_order.rst
