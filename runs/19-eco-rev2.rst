ECO: revision 2 on release 1.2's routed database
===============================================

Revision 2 adds the fixed-candidate mode (``FIX`` and ``FIX_CAND`` in ``ACTIVE``) and reads ID
0x5943_0002 (doc/plan.rst, Groups and selection). It is made as a functional ECO on run K's final
database, the database of release 1.2, as make rebuilds it from commit 2bef19f's flow. rtl/,
tests/, model/ and the flow stay as they are, so ``make signoff`` still builds and signs off
release 1.2 from the same commit. The RTL and test changes are eco/rtl.patch and eco/tests.patch,
which ``make eco-src`` applies to a copy under build/eco/src. The ECO has its own sign-off
configuration, signoff/sylph_ce_eco.toml, with the block's limits, a ``[frozen]`` table and its
own targets. All figures below come from the ECO chain of commit 91e4c14 with 8 threads, and from
the sign-off runs named in the text.

The patch
---------

The patched RTL was synthesized with release 1.2's synthesis script and settings into the flow
variant ``eco`` (``make eco-synth``): 9,018 flops against 8,992, 158 clock gates
against 157, 56,771 cells against 56,453. flow/eco/compare.py then compares the two netlists
register by register. Each register's next state, with its clock gates as enables and ``SE`` low,
is evaluated on 8,192 random states of the registers, ports and SRAM outputs shared by both
netlists.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Which
   * - added
     - 26
     - 3 in ``reg_file`` (``fix``, ``fix_cand``), 9 in ``sched`` (``ctx_fix``, ``ctx_fix_cand``,
       ``fin_fix``, ``fin_fix_cand``), 14 in ``err_select`` (``e_``, ``s1_``, ``s2_``, ``r1_``
       stages and ``r2_fix``, ``r2_fix_hi``)
   * - rewired (next state differs)
     - 145
     - ``r2_lo_sel``/``r2_hi_sel`` folded into ``r2_lo_sum``, ``r2_hi_sum``, ``r2_lo_set``,
       ``r2_hi_set`` (70), ``win_set0``, ``win_set1``, ``win_sum0``, ``win_sum1`` (70) and
       ``reg_if``'s ``rdata_hold`` bits 0, 1, 16, 20 and 21 (5)
   * - removed
     - 0
     -
   * - unchanged
     - 8,847
     -

The new netlist's fan-in cones of these 171 registers hold 712 cells, bounded by 321 register
outputs. flow/eco/patch_db.py copies them into a copy of run K's final database, with the 26 new
flops (SDFHx1, LVT, named as in the new netlist), rewires the D pins of the 145 registers and
sweeps the gates of the old cones that then drive nothing: 458 cells.

Clock gating follows release 1.2's gates. For each added flop the comparison lists the old
registers whose gate chain gives the same enable. The flop hangs on the clock net of the nearest
of them, so it shares a leaf of run K's gate for its group, and takes that register's scan enable.
The three ``r1_`` flops are the one exception: the new netlist gates ``r1_par``, ``r1_fix`` and
``r1_fix_cand`` with a new gate, while run K clocks ``r1_par`` freely. They take the free clock of
``e_v`` and their enable as a D-side multiplexer (an AO22 and an inverter each, and one shared
inverter of the enable), so no gate is added. Gated flops stay above 92% (own check
``gating_share``, below).

Each added flop enters a ``core_clk`` chain just ahead of a start flop on its own clock net whose
predecessor is on that net too, so both new links stay within one leaf (chains 2, 7, 10, 14 and 19,
now 379 to 397 flops). No flop joins the ``cfg_clk`` chain.

Routing method and its trial
----------------------------

Incremental detailed routing on this design crashed twice (runs/12-eco-stage.rst), so the method
was proved first on run K's final database with a one-buffer patch (``make eco-trial``,
flow/eco/trial_buffer.tcl). flow/eco/route_changed.tcl writes the patched database as DEF, reads
it in a scratch session, holds every other routed net as special wiring of the same shapes, runs
global and detailed routing for the changed nets only, and copies their wires back into the patched
database, checking each copy shape by shape. It fails on a router violation, an antenna, an
unrouted or open net, or a change to the held wiring.

TRIAL

On the ECO the first round also tears the held nets with an M1, V1 or M2 shape over an added cell,
since those block the cell's pins: the added cells stand where fill was, under wires that were
routed over it. A net that the router names in a violation is torn in the next round, which
starts from the last round's database (flow/eco/route.sh).

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Torn held nets
     - Violations
     - Time
     - Peak memory
   * - patch, 1
     - 1,692
     - 622
     - 1 (a short on M2 between ``net14763`` and ``net14767``)
     - 1,903 s
     - 17.2 GB
   * - patch, 2
     - 2
     - 0
     - 0
     - 138 s
     - 6.3 GB
   * - hold buffers, 1
     - 34
     - 19
     - 3
     - 554 s
     - 7.3 GB
   * - hold buffers, 2
     - 2
     - 0
     - 0
     - 74 s
     - 4.2 GB

Round 1 spends most of its time on one violation that stays for about 50 of the router's 64
iterations; the tear round then clears it in two minutes.

Hold and repair
---------------

On the routed patch the flow's timer read setup +1.1 ps at SS and hold +1.8 ps at FF
(flow/eco/hold.tcl). Each endpoint of the patch under release 1.2's routed hold target of 10 ps
(an added cell's pin, the scan input that an added flop now drives, a rewired D pin) got a chain
of RVT buffers, one for every 8 ps missing: 9 buffers on 8 endpoints, five of them the scan
enable of added flops (5.2 to 7.7 ps) and three short D paths into ``ctx_fix`` and ``fin_fix_cand``
(1.8 to 9.9 ps). Start endpoints were left as release 1.2's repair made them. The buffers were
legalized with every other cell locked and routed the same way.

Release 1.2's routed repair (flow/eco/repair_routed.tcl, same-footprint Vt swaps) then ran on the
ECO unchanged: 24 cells to SLVT on setup paths under 10 ps and 21 to RVT on hold paths, 45 swaps
in all (36 of them on start cells). Setup went from +0.8 to +11.0 ps at SS and hold at FF from
+8.3 to +10.0 ps in the flow's view. Fill, the final report and the GDS are release 1.2's final
stage on the ECO's variant.

Run times: synthesis 2 min 21 s, comparison and patch under 20 s, placement 1 min 30 s, routing
35 min, hold 4 min and routing again 11 min, repair 4 min, final stage and GDS about 10 min.

Sign-off
--------

SIGNOFF

Targets of the ECO
------------------

The targets were set from the patch before routing and stand as goals in the ECO's configuration:

- ``cells_moved`` at most 0.
- ``cells_added`` at most 785: the 712 cone cells, 26 flops and 7 cells of D-side enables, with
  40 cells left for hold buffers.
- ``cells_removed`` at most 458, the sweep of the old cones.
- ``nets_rerouted`` at most 2,400: the patch's 1,064 changed nets, the 458 nets of removed cells,
  and held nets torn over added cells or named by the router.

GOALS

What was not checked
--------------------

UNCHECKED
