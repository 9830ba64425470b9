r15: reset and scan enable trees, and repair that serves a limit
================================================================

Release 1.0's layout carried 8,312 repair buffers. The record of each repair step (written by
``flow/lib/repair_log.tcl``, counted by ``make repair-classes``) showed where they came from on
a rebuild of that layout:

.. code-block:: text

   stage and step                added  resized  removed  final buf  final inv
   3_place global_placement       5970      503     2045       3251       1733
   3_place repair_design          3716      127      334       1605          0
   3_place repair_timing -setup    827     1169      638        111        259
   4_cts repair_timing -setup      886     1005     1252        204        682

   root net as synthesized     driver  loads  buffers  need  depth
   scan_en                     port    10560     1829  1508     27
   net7580 (reset pins tied)   tiehi    6963     1294   994     46
   _01467_ (core reset mux)    mux2_1   2655      541   379     35
   _01503_ (fab reset mux)     mux2_2    854      174   121      9

The timing-driven placer kept its own repair (4,984 cells), buffered the net that ties the
reset pins of registers without a reset into a chain 46 deep before tie repair could serve it,
and replaced synthesis's buffers. Electrical repair then grew the resets and the scan enable
into chains. Placement's setup repair worked on four scan-input ends that the ideal clocks leave
2.9 ns short (the falling-edge SRAM registers' scan inputs) and resized 3,333 cells on the way,
and ``core_rst_n`` gathered nine ``buf_16`` in series from setup repair of the link reset
synchronizers' recovery check, which charged the clock latency to the port (R30).

Fixes, each at its cause:

- The placer takes its repair out again once it has converged, so synthesis's buffers stay and
  the tied reset pins get tie cells of eight loads each (1,036 ``tiehi``).
- The resets and the scan enable are planned trees built before electrical repair and kept
  from it (specification, resets and scan enable). The synchronizers sit by their pins, and each
  reset port's buffer is a ``buf_16`` on Metal4 and Metal5.
- The raw reset ports' input delay counts from the clock edge.
- Setup repair waits for the clock tree, and before the ECO it changes the cells of failing
  paths only. The ECO on the extracted wires keeps the whole repair with 0.6 ns in hand,
  because the router's timing prices weak drivers of long nets too cheaply. (Run r17 measured
  this later and found it untrue: on the same parasitics those delays agree with sign-off's,
  and the gap lies in the port budgets' reference register, the timing of outputs' reference
  pins, the joint-input model and the detailed route of the changed nets. The flow setting
  stays as it was, so that ``make`` rebuilds release 1.1.)

.. list-table::
   :header-rows: 1

   * - run (partial sign-off, revision A)
     - setup (ns)
     - hold (ns)
     - what it showed
   * - first layout with planned resets, ECO margin 0.3 ns, ``build/so_t4``
     - +1.084
     - +0.004
     - ``core_rst_n`` met logic with no port buffer (repair had taken it out); 6 clock pins over
       150 ps
   * - setup repair on failing paths everywhere, ``build/so_t13``
     - +0.050
     - +0.029
     - the worst check was a clock gate's enable, and a lone register read 422 ps of clock slew
   * - ECO with the whole repair, margin 0.3 ns, ``build/so_t14``
     - +0.213
     - +0.030
     - sign-off read 0.21 ns where the ECO kept 0.3 ns
   * - ECO margin 0.6 ns, ``build/so_t15``
     - +0.576
     - +0.030
     - slack, clocks and electrical pass
   * - groups trimmed on the extracted wires, ECO hold margin 50 ps, ``so_trim3`` on the layout of
       run r16 (final DEF sha256 27ea0e1eee56)
     - +0.632
     - +0.041
     - slack, clocks and electrical pass

The reset distribution of the final layout, from ``so_trim3`` (functional mode):

.. list-table::
   :header-rows: 1

   * - check
     - slow corner (ns)
     - fast corner (ns)
     - release 1.0, slow (ns)
   * - recovery, core reset tree (``u_core_reset`` to ``u_ctrl``)
     - +5.665
     - +7.209
     - +0.754
   * - removal, worst reset end (``u_link_reset_core`` to ``u_cfg_sync``)
     - +1.074
     - +0.349
     -
   * - ``core_rst_n`` to the link reset synchronizers (max delay)
     - +2.719
     - +3.623
     - +0.249
   * - SRAM read into its capture register (for comparison)
     - +0.863
     -
     - +0.713

The core reset tree is the multiplexer, one ``buf_16`` beside it and four levels (five cells
from the multiplexer to any reset pin, against up to 35 in release 1.0), the fabric reset one
level less. No reset path goes through more than its tree's planned depth. The worst check of
any kind is now the AHB input ``haddr`` into ``hrdata`` (+0.632 ns, ``fab_clk``), which meets the
aim of 0.6 ns.

Repair by step on the final layout (``make repair-classes``):

.. code-block:: text

   stage and step                   added  resized  removed  final buf  final inv
   3_place repair_tie_fanout         8348        0        2          0          0
   3_place buffer_ports               340        0        0        316          0
   3_place repair_design             2201      595     5950       2201          0
   4_cts repair_timing -hold          122        0        0        119          0
   5_groute repair_design             120      162        0        120          0
   5_groute repair_timing -setup        0       29        0          0          0
   7_eco repair_timing -setup        1061      443        0        517        544
   7_eco repair_timing -hold           34       25        0         17          0

   purpose        cells  buf_1
   fanout          1377   1032
   slew             847    251
   capacitance      123     42
   setup           1061    363
   hold             157    133
   ports            340    269

   buf_1 driving only another buf_1: 6 (release 1.0: 108)
   longest chain of repair buffers: 4 (release 1.0: 9)

Repair buffers fell from 8,312 to 3,408 (the class names of ``make cell-classes``). What is left
serves a limit: fanout on nets over eight loads (the fanout limit alone asks for 1,566 on those
nets), slew on the AHB write data, which fans out across the register file from the west edge,
and the ECO's setup repair. Standard cells went from 43,706 to 44,021, since synthesis's 1,714
buffers now stay and the resets and scan enable have their own 2,175 tree buffers.

Power at the workload, from sign-off's power step (``power/instances.tsv``), before and after:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - attempt a, ``build/so_power1`` (mW)
     - release 1.1, run r16 (mW)
   * - clock tree (buffers, inverters, gates)
     - 13.70
     - 8.03
     - see run r16
   * - registers
     - 18.08
     - 17.87
     - see run r16
   * - total
     - 38.89
     - 33.01
     - see run r16

Unchecked: the per-step record counts cells whose master changed, not the router's own resize
operations, and purposes inside one step come from the cells' names.
