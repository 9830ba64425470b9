r23: where revision C's power goes
==================================

Revision C draws 33.95 mW at the workload (typical corner, run r22), and release 1.5 must bring
it to 28.8 mW without more cell area. Before any lever we split that figure by unit, by clock
tree level, by register group, by SRAM access and by hold buffer, and ranked what is spent
without need. Nothing was rebuilt. We read run r22's output as the release run left it on the
clean checkout of ``544655e``: the sign-off folder ``signoff/rdm_revc`` (``report.json``, the
per-instance power table, the clock cell list, the workload's pin activity and the SRAM's
typical Liberty), its ``layout/final.def``, and the layout folder ``revc`` (the final database
with its fast extraction, and the repair records of every stage).

The analysis ran at commit ``ef833dc`` on four threads. The Makefile did not include
``mk/power_analysis.mk`` at that commit, so it was given to make after it, with ``R22`` the
release run's build folder (from the next commit on, ``make power-analysis`` takes the same
variables):

.. code-block:: text

   make -f Makefile -f mk/power_analysis.mk power-analysis POWER_SIGNOFF=$R22/signoff/rdm_revc REVC_BUILD=$R22/revc
   make -f Makefile -f mk/power_analysis.mk test-power-analysis POWER_SIGNOFF=$R22/signoff/rdm_revc REVC_BUILD=$R22/revc

The first took 39 s, most of it in building the testbench with the SRAM access monitor in
Verilator. The workload runs in 1 s, the hold paths in the router in 3 s and
``scripts/power_analysis.py`` in 7 s. The second took 29 s and passed: the analysis stopped, each time
with its reason, on a power table without its last 3,000 instances, a clock cell list cut short, an
activity file cut after a whole line and inside a line, a report without ``clock_power_mw``, a
DEF cut inside its nets, access counts without their last macros and a hold path table cut
inside a line. Every figure below is run r23's on run r22's layout.

Power by unit
-------------

The per-instance table sums to sign-off's 33.954 mW. Synthesis flattened the logic, so only
registers, SRAMs and named instances carry a unit, and the 2.04 mW of combinational power is
split by the class of the top-level cell. The clock network is the 2,597 cells that sign-off
lists as clock cells.

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
     - of it registers
     - of it SRAM macros
   * - clock network
     - 8.175
     -
     -
   * - store SRAM wrappers (3)
     - 7.551
     - 2.878
     - 4.673
   * - stream bank SRAM wrappers (6)
     - 5.920
     - 5.222
     - 0.698
   * - ``u_row_reader``
     - 2.203
     - 2.203
     -
   * - ``u_lane_xbar``
     - 2.087
     - 2.087
     -
   * - ``u_ahb_regs``
     - 1.776
     - 1.776
     -
   * - ``u_bit_collect``
     - 1.462
     - 1.462
     -
   * - ``u_ctrl``, ``u_descrambler``, ``u_llr_in``, ``u_store``, ``u_uci_out``, ``u_dec_port``, ``u_cfg_sync``
     - 2.693
     - 2.693
     -
   * - top level: repair buffers, synthesized logic, port buffers
     - 2.032
     -
     -
   * - the rest (reset synchronizers, hold buffers, reset and scan enable trees, spares)
     - 0.055
     - 0.046
     -

Clock tree by level
-------------------

The script traces every clock net of the DEF from ``core_clk`` and ``fab_clk`` through
buffers, inverters and gates, and reaches exactly sign-off's 2,597 clock cells. A cell's level
follows from where it sits in that tree: the chain from the port to the first fan-out and
everything from there down to each region's branch buffer is the trunk, a clock gate is a gate by its cell, an inverter below a region starts the SRAM launch
branch, and everything below a gate or a group root is a leaf. The clock script's names mark
the spines, the region branch buffers, the group roots and the balancing buffers, and every
cell's name agrees with the level that the trace gave it but three gates'. The trace counts
gates as copies when their enables come from one driver through buffers only: 36 of them,
of which 35 are the clock script's ``_copy`` cells. ``u_lane_xbar.g_chan[0]``'s open gate shares
its enable's driver with ``g_chan[1]``'s and counts as a copy, and two copies of the stream
writers' entry gates take their enable through other logic and count as gates.

.. list-table::
   :header-rows: 1

   * - level
     - cells (``core_clk`` / ``fab_clk``)
     - cells' own power (mW)
     - nets they drive (mW)
     - total (mW)
   * - trunk: entry, root, region branch buffers and their 16 delay buffers
     - 26 / 1
     - 0.250
     - 0.197
     - 0.448
   * - spine repeaters
     - 3 / 0
     - 0.051
     - 0.072
     - 0.124
   * - branch buffers: region levels, SRAM branch buffers and inverters, register branch buffers
     - 48 / 9
     - 0.399
     - 0.822
     - 1.221
   * - balancing delay buffers in front of group roots
     - 155 / 95
     - 0.524
     - 0.226
     - 0.750
   * - clock gates
     - 62 / 51
     - 0.196
     - 0.003
     - 0.199
   * - clock gate copies
     - 36 / 0
     - 0.068
     - 0.002
     - 0.069
   * - leaf buffers
     - 1,826 / 285
     - 1.805
     - 3.558
     - 5.364
   * - all levels
     - 2,448 buffers and inverters, 149 gates
     - 3.293
     - 4.881
     - 8.175

The clock wire, the switching power of every clock net with the clock pins on it, is 4.881 mW,
and 3.56 mW of it is the leaf nets. Two thirds of the tree's power lies below the group roots,
where a gate would stop it.

Registers
---------

Of the 10,635 registers, 10,569 hang on a clock tree and 66 are spares. In an average cycle
3,412 clock pins see an edge and 157 outputs change. For each register the clock share is the
clock pin's toggle rate over twice the clock frequency (115 MHz, or 100 MHz for ``fab_clk``),
the output share is Q's toggle rate over the frequency, and the data share D's.

The cost of a clock edge comes from a least-squares fit of each register's internal power
against its CLK, D and SCD toggle rates and a constant, over every register of the cell on a
clock tree:

.. list-table::
   :header-rows: 1

   * - cell
     - registers
     - per CLK toggle
     - per D toggle
     - per SCD toggle
     - rms error
   * - ``sg13g2_sdfrbpq_1``
     - 10,511
     - 19.21 fJ
     - 38.43 fJ
     - 10.91 fJ
     - 13%
   * - ``sg13g2_sdfrbpq_2``
     - 58
     - 20.18 fJ
     - 37.96 fJ
     - 14.30 fJ
     - 4.5%

A clocked cycle therefore costs 38.4 fJ at the clock pin, 4.42 uW for a register clocked in
every cycle. The 336 registers that are clocked in every cycle and whose D and Q never toggle
read 21.27 fJ per clock toggle on their own. The fit prices the SRAM output registers about 8%
above their own power, so a register's clock part is taken as the fitted cost but at most what
its internal power leaves after its data pins. A group's edge waste is that clock part in the
cycles where the output does not change. Its tree waste is the power of the clock cells below
its root that serve that group alone, in the same share.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - clock share
     - output share
     - data share
     - power (mW)
     - edge waste (mW)
     - tree waste (mW)
   * - ``u_row_reader`` without a gate (``emit_llr``, ``gather``, 435 of them enable registers)
     - 450
     - 1.000
     - 0.014
     - 0.014
     - 2.112
     - 1.913
     - 0.675
   * - ``u_lane_xbar`` without a gate (writers' ``wdata``, ``addr``, ``wmask``)
     - 385
     - 1.000
     - 0.024
     - 0.024
     - 1.734
     - 1.567
     - 0.690
   * - each bank wrapper's launch registers
     - 131
     - 1.000
     - 0.021
     - 0.021
     - 0.575
     - 0.540
     - 0.22 to 0.31
   * - each store wrapper's launch registers
     - 131
     - 1.000
     - 0.141
     - 0.141
     - 0.703
     - 0.480
     - 0.16 to 0.18
   * - each bank wrapper's output registers
     - 60
     - 1.000
     - 0.008
     - 0.008
     - 0.295
     - 0.263
     - 0.082 to 0.086
   * - each store wrapper's output registers
     - 60
     - 1.000
     - 0.014
     - 0.014
     - 0.257
     - 0.232 to 0.243
     - 0.079 to 0.082
   * - ``u_ahb_regs``, all
     - 809
     - 0.085
     - 0.000
     - 0.457
     - 1.777
     - 0.262
     - 0.148
   * - ``u_ctrl``, all
     - 1,861
     - 0.071
     - 0.000
     - 0.000
     - 0.648
     - 0.583
     - 0.229

The AHB slave's registers change in no cycle of the workload but their D pins toggle in 46% of
the fabric's cycles, because they follow ``hwdata``, which the bench drives with a new random
value in every cycle. That costs 1.42 mW of D-pin power that the registers never take.

SRAM accesses
-------------

``tests/activity/sram_access_monitor.sv`` is bound into the ID copy's RTL and runs with the
locked testbench (``+test=workload +period_ns=8.695``, the run that sign-off's activity comes
from). At every rising edge it counts each macro's reads and writes from the wrapper's memory
enables, and the writes that the crossbar's bank clear launched. A store read is used when the
row reader takes the row that it belongs to (``data_capture`` into the row buffer or
``uci_capture`` into the symbol buffer) before the store takes its next request. A bank read is
used when the decoder port's output register, or a stream writer's read-modify-write sum, takes
the bank's word while the wrapper's output register still holds it, that is, from the edge after
the read to the edge after the macro's next read. With the row reader's capture tied to 0 in the
monitor's connection every store read came out unused (1,604, 1,604 and 1,608), and with one
bank's capture tied to 0 all of that bank's 2,048 reads did, so both tests are live.

.. list-table::
   :header-rows: 1

   * - macro
     - reads
     - writes (of them the bank clear)
     - unused reads
     - accesses at the Liberty's energies (mW)
     - sign-off's macro power (mW)
   * - ``u_store0``, ``u_store1``, ``u_store2``
     - 1,604, 1,604, 1,608
     - 19,200 each
     - 0
     - 3.353 each
     - 1.563, 1.554, 1.556
   * - ``u_bank_s0``, ``u_bank_s1``
     - 2,048 each
     - 3,140 and 3,132 (2,064)
     - 0
     - 0.799, 0.798
     - 0.120 each
   * - ``u_bank_p0``, ``u_bank_p1``, ``u_bank_q0``, ``u_bank_q1``
     - 2,048 each
     - 2,880, 2,864, 2,868, 2,860 (2,064)
     - 0
     - 0.753 to 0.757
     - 0.114 to 0.116

Every count equals the gate-level activity's ``A_REN`` and ``A_WEN`` duty times the workload's
56,479 cycles, so the RTL run saw the same accesses as sign-off's. No read in the workload is
unused, so the plan's lever on unused reads has nothing to take here. Sign-off prices an access
by the product of ``A_MEN``, ``A_WEN`` and ``A_REN``'s duties, taken as independent, which gives
5.37 mW for the nine macros. The counted accesses at the Liberty's 68.9 pJ a read and 80.0 pJ a
write come to 14.67 mW of access energy alone. The bar is judged on sign-off's figure, so a
lever that removes accesses moves it by the duty product and not by the counted energy.

Hold buffers
------------

``scripts/hold_paths.tcl`` took each of the 315 hold buffers that the repair records list
(15 from the clock stage, 300 from the timing ECO, all still in the layout), timed the worst
hold path through it at the fast corner on the final extraction in functional mode, and summed
the delay of every hold buffer on that path. A session with the same set-up read the layout's
worst hold slack as +0.05 ns, against sign-off's +0.052 ns.

.. list-table::
   :header-rows: 1

   * - path (start -> end)
     - buffers
     - area (um2)
     - worst slack (ns)
     - worst slack without the path's hold buffers (ns)
   * - ``u_bit_collect`` register -> ``u_bit_collect`` register
     - 162
     - 2,293.4
     - +0.264
     - +0.156
   * - ``u_store`` held word -> ``u_row_reader`` row buffer
     - 114
     - 1,814.4
     - +0.272
     - +0.084
   * - ``u_store1`` launch register -> ``u_store2`` launch register, scan data
     - 17
     - 186.9
     - +0.303
     - +0.003
   * - ``u_lane_xbar`` register -> ``u_lane_xbar`` register, scan data
     - 10
     - 72.6
     - +0.144
     - +0.101
   * - other scan data paths (row reader, bit collection, decoder port, SRAM wrappers)
     - 12
     - 172.3
     - +0.076
     - +0.020

Together they draw 8.0 uW, so they matter for area and not for power. On 302 of them
(4,402 um2) the path would keep the +0.030 ns aim without its hold buffers. That is an
estimate that leaves out the change of load and wire when a buffer goes. The 13 that it would
not keep are 12 on the scan path from ``u_store1``'s launch registers into ``u_store2``'s and
one on the decoder port's chain.

Waste, ranked
-------------

Each line below costs power without need: a clock edge at a register whose output holds (with
the tree below its root in the same share), a D-pin toggle that the register does not take, or
a layout cell that a leaner tree could drop. Register lines are limits, reached only by a gate
that opens exactly when the output changes, and the new gates' own power is not deducted. The
lines overlap nowhere, and they add up to 22.17 mW.

.. code-block:: text

   W1     2.589  clock edges of u_row_reader registers without a gate while their outputs hold
   W2     2.257  clock edges of u_lane_xbar registers without a gate while their outputs hold
   W3     1.419  D-pin toggles of u_ahb_regs registers that the register does not take
   W4     0.848  clock edges of u_bank_q0 launch registers without a gate while their outputs hold
   W5     0.842  clock delay buffers that balance groups and regions (266)
   W6     0.826  clock edges of u_bank_s1 launch registers without a gate while their outputs hold
   W7     0.821  clock edges of u_bank_s0 launch registers without a gate while their outputs hold
   W8     0.813  clock edges of u_bank_p0 launch registers without a gate while their outputs hold
   W9     0.804  clock edges of u_ctrl registers without a gate while their outputs hold
   W10    0.768  clock edges of u_bank_q1 launch registers without a gate while their outputs hold
   W11    0.756  clock edges of u_bank_p1 launch registers without a gate while their outputs hold
   W12    0.673  clock edges of u_bit_collect registers behind u_bit_collect.u_walker.u_pipe_gate.u_cell while their outputs hold
   W13    0.656  clock edges of u_store2 launch registers without a gate while their outputs hold
   W14    0.652  clock edges of u_store0 launch registers without a gate while their outputs hold
   W15    0.635  clock edges of u_store1 launch registers without a gate while their outputs hold
   W16    0.442  clock edges of u_bit_collect registers without a gate while their outputs hold
   W17    0.435  clock edges of u_llr_in registers without a gate while their outputs hold
   W18    0.413  clock edges of u_store registers without a gate while their outputs hold
   W19    0.408  clock edges of u_ahb_regs registers without a gate while their outputs hold
   W20    0.349  clock edges of u_bank_q0 output registers without a gate while their outputs hold
   W21    0.349  clock edges of u_bank_q1 output registers without a gate while their outputs hold
   W22    0.346  clock edges of u_bank_p1 output registers without a gate while their outputs hold
   W23    0.345  clock edges of u_bank_p0 output registers without a gate while their outputs hold
   W24    0.345  clock edges of u_bank_s1 output registers without a gate while their outputs hold
   W25    0.345  clock edges of u_bank_s0 output registers without a gate while their outputs hold
   W26    0.325  clock edges of u_store2 output registers without a gate while their outputs hold
   W27    0.324  clock edges of u_store1 output registers without a gate while their outputs hold
   W28    0.311  clock edges of u_store0 output registers without a gate while their outputs hold
   W29    0.290  clock edges of u_uci_out registers without a gate while their outputs hold
   W30    0.241  D-pin toggles of u_descrambler registers that the register does not take
   W31    0.195  clock edges of u_descrambler registers without a gate while their outputs hold
   W32    0.159  D-pin toggles of u_lane_xbar registers that the register does not take
   W33    0.135  clock edges of u_cfg_sync registers without a gate while their outputs hold
   W34    0.131  clock edges of u_bit_collect registers behind u_bit_collect.u_l2_gate.u_cell while their outputs hold
   W35    0.120  other register groups, each under 0.02 mW
   W36    0.100  clock edges of u_bit_collect registers behind u_bit_collect.u_l1_gate.u_cell while their outputs hold
   W37    0.095  clock edges of u_dec_port registers without a gate while their outputs hold
   W38    0.091  clock edges of u_lane_xbar registers behind u_lane_xbar.g_chan[1].u_assembler.u_open_gate.u_cell while their outputs hold
   W39    0.082  clock edges of u_bit_collect registers behind u_bit_collect.u_out_gate.u_cell while their outputs hold
   W40    0.072  clock edges of u_llr_in registers behind u_llr_in.u_ds_gate.u_cell while their outputs hold
   W41    0.068  clock gate copies (36), the cells alone
   W42    0.065  clock edges of u_dec_port registers behind u_dec_port.u_out_gate.u_cell while their outputs hold
   W43    0.058  clock edges of u_bit_collect registers behind u_bit_collect.g_segment[0].u_gate.u_cell while their outputs hold
   W44    0.053  clock edges of u_descrambler registers behind u_descrambler.g_user[0].u_gate.u_cell while their outputs hold
   W45    0.031  clock edges of u_llr_in registers behind u_llr_in.u_b_gate.u_cell while their outputs hold
   W46    0.031  other units' data pins, each under 0.02 mW
   W47    0.023  clock edges of u_row_reader registers behind u_row_reader.u_row_gate.u_cell while their outputs hold
   W48    0.022  clock edges of u_bit_collect registers behind u_bit_collect.g_group[0].u_gate.u_cell while their outputs hold
   W49    0.008  hold buffers (315, 4540 um2)

The levers that the plan names would take these lines, by our estimate, as follows. A launch
register gated by its request is still clocked in the cycles with a request (``A_MEN``'s duty,
0.087 to 0.092 for a bank and 0.368 for a store), and an output register gated by a read in the
cycles after a read (``A_REN``'s duty, 0.036 and 0.028). We take each group's clock part and
its tree below the root in the remaining share.

.. list-table::
   :header-rows: 1

   * - lines
     - lever
     - ranked (mW)
     - expected saving, estimate (mW)
   * - W4, W6 to W8, W10, W11, W13 to W15
     - SRAM launch registers load only with a request
     - 6.777
     - 5.93
   * - W20 to W28
     - SRAM output registers load only after a read
     - 3.040
     - 2.97
   * - W1
     - synthesis clock gating of the row reader's 435 enable registers
     - 2.589
     - up to 2.50
   * - W2, W9
     - the crossbar writers' and ``u_ctrl``'s registers without an enable need RTL enables; synthesis gating takes 50 and 37 enable registers
     - 3.061
     - up to 0.52 by synthesis gating alone
   * - W5, W41
     - a leaner tree
     - 0.910
     - not estimated
   * - W49
     - hold buffers taken out where the path keeps its aim
     - 0.008
     - 0.008, and about 4,400 um2 of area

The two SRAM wrapper levers alone are expected to take about 8.9 mW, against the 5.15 mW that
the bar needs. W3 is there because the bench drives ``hwdata`` with a new random value in every
fabric cycle. A lever that keeps the AHB registers' D pins still while no write is under way
would take it from sign-off's figure too, since sign-off uses the same activity.

What was estimated and what was not measured
--------------------------------------------

- The per-toggle costs come from a linear fit with 13% rms error per register, and every
  register line uses them. They are figures of the typical Liberty at the workload's activity.
- The ranked register lines assume perfect gates and say nothing about where an enable can be
  found. The expected savings above assume the request and read duties of this workload.
- The hold estimate removes a buffer's delay and keeps its wire and load. Only the fast corner
  in functional mode was timed, and the scan shift mode and the slow corner were not.
- The monitor's "used" rule follows a word to the first register that takes it. Whether that
  register's value reaches a port was not followed.
- The bank clear writes every address of every bank after reset and after each release of the
  banks (2,064 writes a bank in the workload). They were counted but not ranked, since this analysis does not decide whether
  the unwritten slots could be left to the first pass's masks.
- The workload is the only activity read. At the field's symbol spacing the idle share is
  larger, and the ranking would weigh the ungated units more.
