Runs
====

One row per flow run that decided something. Timing is at SS with the flow's SDC, 5% derates and
28 ps setup uncertainty, read with OpenSTA on the stage's database, except where a row names
sign-off. Hold, overflow and DRC are filled in once the stage that measures them has run.
runs/signoff.csv holds the main figures of the last whole sign-off run, written by it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis
     - 7e90ecf
     - synthesis
     - +0.2 (no wires)
     - 0
     - 
     - 
     - 
     - 7,810
     - 01-first-synthesis.rst
   * - Placement A
     - 7e90ecf
     - detailed placement
     - -170 (scan_en)
     - 
     - 
     - 
     - 
     - 
     - 02-first-placement.rst
   * - Placement B
     - 7e90ecf
     - detailed placement
     - -73.1
     - -5,473
     - 
     - 
     - 
     - 
     - 02-first-placement.rst
   * - Placement C
     - 3772eab
     - detailed placement
     - -37.2
     - -235
     - 
     - 
     - 
     - 8,828
     - 02-first-placement.rst
   * - Placement D
     - 52dfd3b
     - detailed placement
     - -4.3
     - -9.0
     - 
     - 
     - 
     - 8,219
     - 02-first-placement.rst
   * - Clock-tree probe
     - 3772eab
     - clock tree (stock, stopped in repair)
     - -495.7
     - -34,161
     - 
     - 
     - 
     - 
     - 04-clock-tree-probe.rst
   * - Clock-tree probe 2
     - trial RTL, withdrawn
     - clock tree (M5 wires, BUFx12, SRAMs on the register tree), no repair
     - -167.9
     - -14,954
     - -129.1
     - 
     - 
     - 
     - 04-clock-tree-probe.rst
   * - Run E (enable registers moved)
     - 9b5f15c with a trial step
     - global route, stopped in repair
     - -149.0 (at the tree)
     - -11,190
     - +15 after 4,869 hold buffers
     - 0
     - 
     - 
     - 05-gate-enables.rst
   * - Run F, first full run
     - 49e8917 (built), 3975e5d (signed off)
     - GDS, whole sign-off
     - +2.0 (sign-off, func SS)
     - 0
     - +1.2 func FF, -99.9 shift SS
     - 0
     - 0 (router and deck)
     - 9,627
     - 06-first-full-run.rst
   * - Run G before its ECO
     - 25951a8 (built and signed off)
     - GDS, whole sign-off
     - -2.4 (sign-off, func SS)
     - -2.4
     - +2.7 func and shift FF
     - 0
     - 0 (router and deck)
     - 9,817
     - 14-closing-run.rst
   * - Run G, closing run
     - 25951a8 (built), b5e59d2 (ECO stage), 553185e (signed off)
     - GDS after the ECO stage, whole sign-off and the release run
     - +3.6 (sign-off, func SS)
     - 0
     - +2.7 (func and shift, FF)
     - 0
     - 0 (router and deck)
     - 9,817
     - 14-closing-run.rst
   * - Run H, release run
     - 7f5fb7b (built), 7f21439 (ECO stage), 79a7b13 (signed off and released)
     - GDS after the ECO stage, whole sign-off and the release run
     - +3.8 (sign-off, func SS)
     - 0
     - +5.8 (shift SS)
     - 0
     - 0 (router and deck)
     - 9,803
     - 15-run-h.rst
   * - Run I, release 1.1
     - 0856522 (built from the tree stage), 7685888 (signed off and released)
     - GDS after the ECO stage, whole sign-off and the release run
     - +1.2 (sign-off, func SS)
     - 0
     - +6.1 (shift FF)
     - 0
     - 0 (router and deck)
     - 9,802
     - 16-run-i.rst
   * - Run I, rebuilt
     - dbf869d
     - GDS after the ECO stage, sign-off power runs only
     - +1.2 (ECO stage, SS)
     - 0
     - +4.5 (ECO stage, fast)
     - 0
     - 0 (router)
     - 9,802
     - 17-run-j.rst
   * - Run J, candidate for release 1.2
     - 4af3ca6 (built from the tree stage), 6305ef5 (sign-off and release run)
     - GDS after the ECO stage, whole sign-off and the release run, both FAIL on the drop
     - +11.0 (sign-off, func SS)
     - 0
     - +4.7 (shift TT)
     - 0
     - 0 (router and deck)
     - 8,901
     - 17-run-j.rst
   * - Run K, release 1.2
     - 4c10901 (built from the floorplan), 5fad903 (first sign-off), 2bef19f (signed off and released)
     - GDS after the ECO stage; whole sign-off at 5fad903 FAIL only on the pending drop row, which no longer failed; at 2bef19f sign-off PASS (29) and release run PASS (30), own checks 10 of 10
     - +10.3 (sign-off, func SS)
     - 0
     - +8.1 (shift FF)
     - 0
     - 0 (router and deck)
     - 8,902
     - 18-run-k.rst
   * - ECO, revision 2 (first database)
     - 91e4c14 (built), 5d48a79 (sign-off)
     - GDS on run K's database; sign-off FAIL on drc and lvs, routing open (28 pass)
     - +11.0 (sign-off, func SS)
     - 0
     - +6.4 (shift FF)
     - 0 (router)
     - 535 (routing check), 162 (deck, judged windows)
     - 8,928
     - 19-eco-rev2.rst
   * - ECO, revision 2 (second database)
     - 49a9300
     - GDS on run K's database with the sweep's lost-pin nets routed again; checks in part: lvs pass, drc fail and routing open on corner spacing
     - +11.0 (sign-off, func SS)
     - 0
     - +5.9 (shift TT)
     - 0 (router)
     - 409 (routing check), 165 (deck, judged windows)
     - not measured (placement check not run)
     - 19-eco-rev2.rst
   * - Run L, release 1.3
     - 7555ea4 (built), 4c820f5 (first sign-off), 519ac6a (signed off), 183b51b (released)
     - GDS after the routed repair stage; first sign-off FAIL on one slew pin (322.8 ps at SS); with the repair stage's slew rule widened, sign-off PASS (30) at 519ac6a
     - +13.4 (sign-off, func SS)
     - 0
     - +7.8 (shift FF)
     - 0
     - 0 (router and deck)
     - 8,752
     - 20-run-l.rst
   * - Run M, release 1.4
     - 0eb7f09 (built), 9fd1759 (first sign-off), d8f1958 (signed off), 30c046c (released), 50f1fa4 (built again, signed off and released again with the STATUS test)
     - GDS after the routed repair stage; first sign-off FAIL on faults only (one review-fault patch no longer applied); with its context renewed, sign-off PASS at d8f1958
     - +10.5 (sign-off, func SS)
     - 0
     - +10.0 (func and shift FF)
     - 0
     - 0 (router and deck)
     - 8,659
     - 21-run-m.rst, 22-status-test.rst
