ECO: revision 2 on release 1.2's routed database
================================================

Revision 2 adds the fixed-candidate mode (``FIX`` and ``FIX_CAND`` in ``ACTIVE``) and reads ID
0x5943_0002 (doc/plan.rst, Groups and selection). It is made as a functional ECO on run K's final
database, the database of release 1.2, as make rebuilds it from commit 2bef19f's flow. rtl/,
tests/, model/ and the flow stay as they are, so ``make signoff`` still builds and signs off
release 1.2 from the same commit. The RTL and test changes are eco/rtl.patch and eco/tests.patch,
which ``make eco-src`` applies to a copy under build/eco/src. The ECO has its own sign-off
configuration, signoff/sylph_ce_eco.toml, with the block's limits, a ``[frozen]`` table and its
own targets. The figures below come from the ECO chain with 8 threads: the first database from commit
91e4c14, and the second (Second database, below) from commit c56c343, whose flow is the current
one; and from the sign-off runs named in the text.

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

The trial (``make eco-trial`` at commit 5d48a79, log build/eco/trial/trial.log) put one BUFx2
on net ``_015995_`` (``_058201_/Y`` to ``_058202_/B``, 3.0 um) at (200.394, 108.270) um:

::

  [INFO FLW-0751] Holding 62600 routed nets, routing 2.
  [INFO FLW-0754] Routed 2 nets in 44 s: 0 violations, 0 antenna nets, 0 unrouted, 0 open. Peak memory 2.9 GB.
  [INFO FLW-0772] 2 nets are wired differently from the release: _015995_ eco_trial_net.
  [INFO FLW-0779] Window 195412 103288 208436 113630: 9 markers, 0 on the trial nets.
  [INFO FLW-0777] The trial passed.

The 9 markers of the window check are the release's own, on the same net pairs. The trial's
checks were each seen to fail once: a net left out of the list, a release wire removed from the
base, and a short planted on the trial net each stopped it.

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

The first ECO database (the chain of commit 91e4c14) was signed off from a clean checkout at commit
5d48a79 beside the lock, with ``make signoff-eco SIGNOFF_ARGS=--record``, while release 1.2's
``make signoff-base SIGNOFF_ARGS=--record`` ran from another clean checkout of the same commit.

- Release 1.2: SIGNOFF PASS, 30 checks pass (lock now judged, 3 of 3); not applicable: frozen,
  antenna, levels and record. Its figures equal runs/signoff.csv. The idle and fifth-load power
  runs first failed to read their workload, because the shared recipe of ``make signoff`` turned
  the shell's load variable into its process number; the recipe was mended (commit bfae76a) and
  the two runs and the own checks were run again from the same checkout with the mended commands:
  both power runs pass and the own checks pass 10 of 10.
- Revision 2: SIGNOFF FAIL, 28 checks pass; failed: drc and lvs; open: routing (in
  signoff/pending); not applicable: antenna, levels and record.

::

  FAIL  lvs          6 of 7 items passed, 335 s
        fail shorts: 13 shorts: _042245_ to net14741 to the inside of ECO_FILLER_161_2768 ...
  FAIL  drc          3 of 6 items passed, 1251 s
        fail rule/M1.A.1: 12 of 'Min. area of M1 : 504nm2' ...
        fail rule/M2.S.6: 40 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 110 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
  PASS  frozen       7 of 7 items passed, 222 s
  PASS  equiv        6 of 6 items passed, 155 s
  PASS  faults       14 of 14 items passed, 184 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF FAIL sylph_ce_eco (not signed off): 28 passed; failed: drc, lvs; open: routing

Bench (12 runs), coverage, mutants (96.7%, control 90%), gate simulation, equivalence, rtl,
structure, crossings, frozen, the 14 faults, timing, clocks, electrical, power, drop, grid,
placement and the rebuilt views (5 of 5: release 1.2's LEF and pin order, the ECO's two models and
scan view) pass.

Causes, read from the routing check's list (535 markers) and the layout:

- Corner spacing (377 markers on M1 to M4, and the deck's M2.S.6 and M3.S.6): nearly every marker
  pairs a wire that the ECO routed with a held net's wire. The scratch session holds the other nets
  as special wiring, and its router keeps spacing to special wiring but not corner-to-corner
  spacing. The one-buffer trial did not show it: its window check found no marker on the trial
  nets.
- Shorts, spacing and min area on M1 (154 markers, the 13 LVS shorts, M1.A.1): the sweep removed
  458 cells, but the nets that fed them kept their wires up to the removed pins. The fill put back
  into those gaps includes decaps, whose M1 meets those stubs. flow/eco/patch_db.py now lists those
  nets as changed, so they are routed again (commit c56c343).

Timing, power and size of this database, against run K (release 1.2, same sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K
     - ECO, first database
   * - Setup, func, SS / TT / FF (ps)
     - +10.3 / +260.9 / +330.8
     - +11.0 / +261.3 / +331.0
   * - Hold, func, SS / TT / FF (ps)
     - +22.9 / +16.5 / +10.0
     - +22.0 / +17.7 / +10.0
   * - Hold, shift, SS / TT / FF (ps)
     - +10.5 / +8.4 / +8.1
     - +7.2 / +6.2 / +6.4
   * - Clock skew, port-register spread, slew (ps)
     - 57.7, 34.9, 50.0
     - 64.4, 35.1, 51.8
   * - Standard-cell power, full load, FIX clear (mW)
     - 25.07
     - 25.12 (total 51.25 with the SRAM figures)
   * - Static drop, worst rail
     - 1.43%
     - 1.43%
   * - Placed cells, cell area
     - 61,907, 8,902 um2
     - 62,203, 8,928 um2
   * - Wire
     - 402,259 um
     - 409,054 um

Standard-cell power with ``FIX`` clear, from the three sign-off power runs of each (total less the
SRAM figures):

.. list-table::
   :header-rows: 1

   * - Workload
     - Run K (mW)
     - ECO (mW)
     - Change
   * - full load
     - 25.07
     - 25.12
     - +0.2%
   * - fifth load
     - 7.21
     - 7.23
     - +0.3%
   * - idle
     - 1.73
     - 1.75
     - +0.6%

With ``FIX`` set, every group taking candidate 3 (``make eco-power-fixed``: the full-load case
written again by scripts/fixed_load_case.py from the patched model with ``FIX_CAND`` 3),
standard-cell power at full load is 24.91 mW (total 51.03 mW with the SRAM figures), 0.8% below
free selection on the same database. Pass 1 is the same; pass 2 reads another filter.

Own checks on the first database: scan shift 24 of 24 chains (every chain of the ECO's netlist,
9,018 flops against the ECO's scan view), gating share 94.95% of 9,018 flops, SLVT share 14.18%,
operand isolation on the RTL and the netlist, power ratios and drop by region pass. The four-state
reset bench and the floorplan check failed as first run, for reasons of the checks: the bench had
revision 1's ID written in, and the floorplan check looked for a floorplan database beside the
ECO's layout. Both now read what the design file and release 1.2 give (commit 49a9300), and pass
on the ECO (12 of 12 runs, 196 rules).

Second database
---------------

With the sweep's lost-pin nets routed again (commit c56c343), the chain was run again from the
patch on (1,178 nets of the patch, 582 held nets torn; round 1 left 4 named nets, round 2 routed
them clean; 7 hold buffers on 7 endpoints; 39 Vt swaps; setup +11.0 ps at SS and hold +10.0 ps at
FF in the flow's view). Its database was checked with ``signoff run signoff/sylph_ce_eco.toml
--only lvs,routing,drc,frozen,equiv,slack,clocks,electrical,power,ir,bench,goals,rebuilt`` from a
worktree of that commit, not by a whole sign-off run:

::

  PASS  lvs          7 of 7 items passed, 224 s
  FAIL  drc          3 of 5 items passed, 721 s
        fail rule/M2.S.6: 52 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 113 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
  OPEN  routing      5 of 10 items passed, 774 s
        fail rules/Corner_Spacing/M2: 120 ... M3: 283 ... M4: 2 ... M5: 1
        fail rules/Lef58EolKeepOut/M2: 3

LVS passes and the M1 markers are gone; what is left is the corner spacing (406 markers) and three
end-of-line markers at the added flop ``u_sched.ctx_fix_cand[3]``. Bench, equiv, frozen, slack
(36 of 36), clocks, electrical, power and drop pass. The rebuilt check failed on one input
capacitance of each model (``est_rb[0]``, 1.8743 against 1.9045 fF), since the committed models
were the first database's; the second database's models are now committed. Its goals item
stopped only on the die area, which the placement check (not run) measures. Figures: setup +11.0
/ +261.3 / +331.6 ps (func SS/TT/FF), hold func +20.9 / +17.2 / +10.0 ps, shift +7.8 / +5.9 / +6.2
ps, standard-cell power at full load 25.12 mW, 752 cells added, 458 removed, 27 resized, none
moved, 2,228 nets rerouted, wire 408,813 um, drop 1.43%. runs/signoff.csv keeps the first
database's figures, from its whole sign-off.

Targets of the ECO
------------------

The targets were set from the patch before routing and stand as goals in the ECO's configuration:

- ``cells_moved`` at most 0.
- ``cells_added`` at most 785: the 712 cone cells, 26 flops and 7 cells of D-side enables, with
  40 cells left for hold buffers.
- ``cells_removed`` at most 458, the sweep of the old cones.
- ``nets_rerouted`` at most 2,400: the patch's 1,064 changed nets, the 458 nets of removed cells,
  and held nets torn over added cells or named by the router.

All four are met in the sign-off of the first database: 754 cells added (745 of the patch and 9
hold buffers), 458 removed, 34 resized (Vt swaps), none moved, 2,161 nets rerouted.

What was not checked
--------------------

- The ECO's release run was not made: with drc and lvs failing and routing open it cannot pass.
- The scratch session's routes are not held to corner-to-corner spacing against held nets. Ways
  out, not tried for want of time: a strip-wise routing check after each round that tears the
  nets it names (a check of the whole database in one session ran out of memory at 43 GB), or
  held shapes grown by the corner spacing. A detailed route on the database itself began by
  routing every net again (10% of its first pass in 4 minutes, 23 GB) and was stopped.
- The routed ECO was timed by sign-off only; scan links are not timed apart from sign-off's shift
  mode.
- The drop at fifth load and idle was not analysed, as for release 1.2.
