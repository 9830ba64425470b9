r07: whole sign-off of revision A
=================================

The layout of commit 3944f47 (r06's hold ECO included) was signed off with
``signoff run signoff/rdm.toml --record``, both modes (``func``, ``shift``) at the slow,
typical and fast corners, and the project's own checks ran on the same layout. The sign-off
figures were recorded in ``runs/signoff.csv``, which that command writes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 34 of 34110 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 3948 s
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func / shift)
     - +0.909 ns / +15.546 ns
   * - hold slack, fast corner (func / shift)
     - +0.094 ns / +0.094 ns
   * - clock latency and skew at the port registers (sign-off's count)
     - 2.147 ns and 0.279 ns
   * - core_clk insertion delay and skew over every register and SRAM clock pin (own check)
     - 2.334 ns and 0.264 ns slow, 1.194 ns and 0.238 ns fast
   * - placed cells, cell area, utilization
     - 45,765, 1,032,219 um2, 51.7%
   * - power at the workload (typical corner), static IR drop
     - 39.9 mW, 0.07% (0.87 mV)
   * - wire length, vias, router markers, DRC markers
     - 3,895,326 um, 401,279, 0, 0
   * - collect_cycles, workload and worst run
     - 1,904 and 2,857
   * - coverage, mutants
     - 100% lines and branches; 26 of 30, 17 of 20 in control

The own checks (``scripts/own_checks.sh``) passed nine of nine: floorplan (51.7%, aspect 4.000,
nine SRAMs, 360 pins, eight chains), the clock tree at both corners, TopMetal2 spacing (29
shapes, none over 5 um wide), scan shift through every chain of the final netlist, the
four-state reset check, and the bad-input run of each of the first four.

Sign-off fed the IR-drop analysis over every pin shape of the TopMetal2 supply straps as an
ideal source, which is what a block gives its top level, so the 0.07% leaves out the drop above
the block. The power figure rests on activity without cell delays, so glitch power is left out.
