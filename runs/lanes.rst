Choice of LANES
===============

``LANES`` sets how many LLRs the row reader, bit collection and the crossbar move per cycle.
We synthesized the block at four values from one commit (the RTL of 2026-12-25 14:55, before
the netlist fixes of the same day) with the project's synthesis script and ``-parameter LANES``,
and ran the workload and rate-matching runs of the testbench in Verilator at 6 and 8 lanes.

.. list-table::
   :header-rows: 1

   * - LANES
     - standard cells
     - without buffers and ties
     - cell area (um2)
     - workload collect_cycles
     - K = 168, 14,400 LLRs
   * - 6
     - 33,139
     - 31,678
     - 720,273
     - 2,484
     - 2,855 and 2,858
   * - 8
     - 34,009
     - 32,357
     - 733,642
     - 1,904
     - 2,534 and 2,521
   * - 10
     - 36,158
     - 34,458
     - 754,729
     - not run
     - not run
   * - 12
     - 38,351
     - 36,558
     - 777,921
     - not run
     - not run

Six lanes would be the count nearest 31,000, and it meets the workload's bound of 2,600 cycles,
but a 14,400-LLR subframe with K = 168 (heavy repetition, run ``test=ratematch``) then takes
2,855 cycles. Eight lanes is therefore the smallest value at which the bound holds for every
14,400-LLR subframe of the testbench, and we keep it. Ten and twelve lanes only add cells.

All four counts are above the planned 31,000, by 7% at 8 lanes before scan, tree and repair.
The extra cells are mostly registers: three copies of the eight-user configuration in the core
(holding, pending and active sets) and one in the fabric, about 3,200 registers together, and
1,179 falling-edge SRAM input registers. The first placement (runs table) has about 41,000
instances, so the outline grows to keep 52% utilization.
