Verification status
===================

Runs: ``signoff run signoff/sylph_ce.toml --only lock,design,bench,mutants,coverage -j 4`` as CI
runs it, on a clean clone of commit 26a1354, and the project's own unit benches.

Sign-off function checks
------------------------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 205 s
    figures: bench_rb_cycles=36 bench_lanes=8 bench_latency_cycles=407

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Eleven bench runs, RTL time together
     - 1.8 s
   * - Lines and branches covered
     - 100% and 99.4%
   * - Mutants caught, all modules
     - 28 of 30 (93.3%)
   * - Mutants caught, control logic
     - 18 of 20 (90%)

Two earlier survivors (the cfg-side capture of write data stuck open, and the core-side copy of
write data taken every cycle) led to a better bench: the register master now moves address and data
when it lowers the request and keeps the request up across the end of a core reset, so a wrong
replay lands in a register that is read back. Both now fail the bench.

Four survivors cannot be shown by any input that doc/interface.rst allows, and stay listed:

- A lane clock gate's test pin inverted: the lane then gets every clock edge, but every lane
  register has its own enable, so only power changes.
- ``ce`` stuck at 1 in the capture condition of pilot SRAM 2's output register: the wrapper also
  captures the unread word after reads of its partner SRAM, in exactly the cycles in which the
  store's read port selects the partner, and the next read overwrites it.
- ``use_buf`` stuck at 0 in the ingest write buffer's push: the case it changes (a word completes
  while one is buffered and the store grants) never occurs. A sweep of all 273 allocation sizes
  with both RB parities and 400 random back-to-back symbols never filled more than one entry.
- ``sym_start`` inverted as the load condition of the schedule's symbol-store context: both the
  context pointer and the next store reset to 0 and toggle together, so every entry is written with
  the value that it already holds before it is read.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seen to fail on
   * - tests/unit/run_booth.sh, multiplier against the model
     - 1,310,720 passed
     - a changed correction constant
   * - tests/unit/lane/run_mac_lane.sh
     - 1,500 items passed
     - a wrong accumulate sign, and idle operands that toggle
   * - tests/unit/ingest/run.sh, receiver, stores and windows against the model
     - 7 cases and a sweep of 273 sizes, 0 failed
     - a flipped expected bit
   * - tests/unit/sched/run.sh, schedule, error select, output, coefficient store
     - 2.8 M, 34,625 and 7,813 checks, 0 failed
     - 16 planted RTL bugs
   * - tests/unit/regs/run.sh, register crossing
     - 1,189, 201 and 4 checks, 0 failed
     - missing capture, wrong acknowledge, commit that ignores a pilot
   * - tests/xreset/run.sh, four-state reset (Icarus)
     - 7 passed
     - clock-gate enables not forced on in reset (with a strict gate model)
   * - scripts/scan_shift.sh, shift through every chain of the placed netlist (Icarus)
     - 24 of 24 chains, lengths as traced
     - swapped, cut, shortened and inverted chains
   * - scripts/gating_share.py, scripts/vt_share.py on the placed database
     - 95.0% gated, 11.7% SLVT
     - two lanes moved to the free clock, every RVT cell made SLVT
   * - scripts/operand_isolation.py on the fifth-load RTL simulation
     - no operand change in 120,672 idle lane cycles
     - a toggle edited into the VCD, and a lane whose operands follow the broadcast word
   * - python3 -m pytest tests/model
     - 339 passed
     - a changed flag rule, a disabled credit check, a wrong clamp

The kit's clock-gate model turns an unknown enable into a clock edge, so it cannot show the DR-09
fault. The four-state run therefore also uses a strict model of the same cell. Gate-level runs of the
sign-off bench have not been run yet.
