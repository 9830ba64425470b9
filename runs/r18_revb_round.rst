r18: revision B's setup round after the port ECO
================================================

Release 1.2's revision B read +0.589 ns of setup at sign-off, short of the project's aim of
+0.6 ns (run r17). Its worst end was ``u_bit_collect.l1_take_a[0]``: the port ECO rerouted the
650 um net that ``_37055_``, a ``nor2_1``, drives into it, and the port ECO has no setup round on
its extracted wires. Sign-off's path of r17 shows the cost at that one gate:

.. code-block:: text

   Fanout     Cap     Slew    Delay     Time   Description
        2  175.1654  0.2418  0.3030   7.5753 v load_slew38636/X (sg13g2_buf_4)
        1  153.6637  1.9470  1.6618   9.2371 ^ _37055_/Y (sg13g2_nor2_1)
                     1.9483  0.0451   9.2822 ^ u_bit_collect.l1_take_a[0]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                            -0.6728   9.8709   library setup time
                                      0.5887   slack (MET)

The slow edge at the register costs twice, once as the gate's delay and once as a setup time of
0.67 ns.

The round
---------

``make revb`` now runs the released port ECO unchanged into ``build/rdm/revb/port``. Its final
DEF has the sha256 8000be1d5213 of r17's revision B, byte for byte. OpenROAD extracts that
layout as for the functional ECO, and ``flow/rdm_revb/timing.tcl`` reads it at the slow and fast
corners with the corrected timer and the ECO stages' hooks, as the functional ECO's timing stage
does. It keeps the clock tree, the reset and scan enable trees and the macros dont_touch, and
repairs setup with 0.66 ns and hold with 0.05 ns in hand. The margin of 0.66 ns is that of r17's
correlation: the timer within 12 ps of sign-off, and up to 0.06 ns more for the detailed route of
the changed nets.

Unlike the functional ECO, revision B has no cells of its own on the failing paths, so the round
cannot confine repair to new cells. It confines it to the logic cells of the paths under a margin
instead. Before repair 21 paths ended under 0.66 ns at three ends (``l1_take_a[0]`` and, from
``haddr[7]``, ``hrdata[9]`` and ``hrdata[3]``), and no end was under 0.05 ns of hold. Their
91 cells, registers aside, were open to repair and the other 40,954 kept for the stage. Repair
resized nine of them, added no buffer, and hold repair had nothing to do:

.. list-table::
   :header-rows: 1

   * - cell
     - before
     - after
     - path
   * - ``_37055_``
     - ``nor2_1``
     - ``nor2_2``
     - ``l1_take_a[0]``, the long net
   * - ``_24708_``, ``_35891_``
     - ``nor2_1``, ``nand2_1``
     - ``nor2_2``, ``nand2_2``
     - ``l1_take_a[0]``
   * - ``rebuffer38847``, ``rebuffer38922``, ``rebuffer39517``
     - ``buf_2``, ``buf_1``, ``buf_1``
     - ``buf_8``, ``buf_2``, ``buf_4``
     - ``l1_take_a[0]``
   * - ``_26064_``
     - ``a21o_2``
     - ``a21o_1``
     - ``l1_take_a[0]``, sized down
   * - ``_31525_``, ``rebuffer39156``
     - ``inv_4``, ``inv_1``
     - ``inv_8``, ``inv_2``
     - ``hrdata[3]`` and ``hrdata[9]``

Five of them moved by up to 24 um (Manhattan) to fit. Every other cell was locked for
legalization, the 22 nets of the changed cells were routed again, and the detailed router also
redrew 5 nets beside them, one a leaf of the core reset tree (``rst__01467__L1_328``), whose cells stay as they were.
The router left no violation and no antenna fault. On the same wires ``_37055_`` now takes
0.991 ns with a slew of 1.065 ns at the register, and the register's setup time 0.570 ns, so
``l1_take_a[0]`` reads +1.461 ns.

A first version also ran electrical repair with the flow's 20% margins, as the functional ECO's
stage does. It buffered ten nets far from these paths, SRAM outputs among them, that meet their
limits on extracted wires; the margins stand for the placement estimate's low capacitance. The
round leaves electrical repair out, and sign-off's electrical check passes without it.

The round's gate extracts the final layout again and times it in the router with the same timer
and hooks (``flow/rdm_revb/check_timing.tcl``, ``make revb-timing-check``). It fails below
+0.6 ns of setup or +0.03 ns of hold at either corner, and on any net with loads that lacks
parasitics. ``make test-revb-timing-check`` runs it on the port ECO's layout, where it fails as
it should:

.. code-block:: text

   pass parasitics: 0 loaded nets without parasitics, 0 partly without (54 drivers without loads)
   FAIL setup slow +0.5884 ns (aim +0.600), u_bit_collect.l1_take_a[0]$_DFF_P_/D <- u_bit_collect.g_segment[0].entry[72]$_DFF_P_/Q
   pass hold slow +0.1981 ns (aim +0.030), u_bit_collect.l2_llr[25]$_DFF_P_/D <- u_bit_collect.l1_llr[25]$_DFF_P_/Q
   pass setup fast +2.8801 ns (aim +0.600), u_bank_q0.req_launch$_DFF_N_/D <- u_dec_port.address[0]$_DFF_PP0_/Q
   pass hold fast +0.0502 ns (aim +0.030), u_row_reader.emit_llr[49]$_DFFE_PP_/D <- u_row_reader.symbol_llr[49]$_DFF_P_/Q

Results
-------

Run r18 is ``make revb`` at commit d9a3431 from an empty ``build/rdm/revb``, on copies of
release 1.2's revision A (``build/uci``) and release 1.1's layout, with the router on 8
threads. The final DEF has the sha256 2983e4697959, and a second run of the round gave the same
file. Sign-off's timing, parasitics, frozen, equivalence, placement, routing and antenna checks
then ran on it (``signoff run signoff/rdm_revb.toml --only ...``, each with its own
``--out``) and passed. Timing is at 5% OCV in functional mode:

.. list-table::
   :header-rows: 1

   * - figure
     - revision B of release 1.2 (r17)
     - revision B with the round (r18)
   * - setup, slow corner, sign-off
     - +0.589 ns, ``l1_take_a[0]``
     - +0.671 ns, ``haddr[7]`` into ``hrdata[3]``
   * - setup, fast corner, sign-off (with output paths)
     - +2.819 ns
     - +2.825 ns, ``scan_out[6]``
   * - hold, fast corner, sign-off
     - +0.050 ns
     - +0.050 ns, ``symbol_llr[49]`` into ``emit_llr[49]``
   * - hold, slow corner, sign-off
     - +0.197 ns
     - +0.197 ns
   * - setup, shift mode, slow corner
     - +15.14 ns
     - +15.17 ns
   * - worst ends of the functional clocks, sign-off
     - ``l1_take_a[0]`` +0.589, ``hrdata[9]`` +0.644, ``hrdata[3]`` +0.655, ``hrdata[7]`` +0.679
     - ``hrdata[3]`` +0.672, ``hrdata[7]`` +0.672, ``hrdata[9]`` +0.701, ``hrdata[8]`` +0.761;
       core clock ``u_bank_q0.rdata[2]`` +0.863
   * - insertion delay and skew, own check, slow / fast
     - 2.554 / 0.509 ns, 1.341 / 0.373 ns
     - the same
   * - clock tree against revision A, sign-off's frozen check
     - 0 changes
     - 0 changes (7 of 7 items)
   * - cells against revision A (44,804), ``check_eco_change.py`` and sign-off
     - 862 added, 78 resized, 257 moved: 2.67%
     - 862 added, 87 resized, 262 moved: 2.70%
   * - cell area, routed wire
     - 1,004,768 um2, 4.535 m
     - 1,004,809 um2, 4.535 m

Both counts take a cell that is resized and moved once for each, so the round's nine cells count
14 times. The gate's reading against sign-off's on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - the round's gate
     - sign-off
   * - setup, slow
     - +0.6715 ns, ``hrdata[3]``
     - +0.67147 ns, ``hrdata[3]``
   * - setup, fast
     - +2.8802 ns, ``req_launch``
     - +2.8802 ns at registers, +2.8248 ns at ``scan_out[6]``
   * - hold, slow
     - +0.1981 ns
     - +0.19676 ns
   * - hold, fast
     - +0.0502 ns, ``emit_llr[49]``
     - +0.05025 ns, ``emit_llr[49]``

The gate reads output setup at the fast corner 55 ps better than sign-off, which the corrected
timer's notes expect; it does not bind. The round's own report on the router's internal
extraction read +0.788 ns of setup and +0.136 ns of slow hold, so only the gate's figures, on
the flow's extraction, stand for the layout. The margin of 0.66 ns held: ``hrdata[3]``
read +0.6715 ns after the route.

Times from an empty folder, with other work on the machine: the port ECO 14 s, its extraction 23 s, the
round 9 s, the GDS 9 s, the picture 6 s, the final extraction 25 s and the gate 4 s, 95 s for
``make revb`` in all. Sign-off's timing and parasitics took 3 min 48 s on four jobs, its frozen
check 1 min 29 s, and equivalence, placement, routing and antennas 3 min 19 s.

Not run or left open
--------------------

- No whole sign-off run was made, so DRC, LVS, power, IR drop, the logic checks beyond
  equivalence, the goals (the 5% count among them, measured above by the project's own script),
  the pin order and the record are unchecked on this layout, as are the project's own checks
  but the clock tree's.
- The gate times the functional mode only. Sign-off read hold in shift mode at +0.050 ns.
- The round resized ``_37055_`` and did not buffer its 650 um net: the register still sees a
  1.065 ns slew, within the cell library's limit of 2.507 ns but far from the few hundred ps
  of the paths around it.
- Paths that meet the margins are closed to repair but not to its side effects: ``hrdata[7]``
  lost 6 ps (+0.679 to +0.672 ns), because a cell that it shares with ``hrdata[3]`` drives an
  ``inv_8`` now.
- The gate's failure on missing parasitics was not provoked on a bad input; its setup failure
  was.
- Revision B still starts from release 1.2's revision A. Once it starts from the metal-only
  ECO's layout, sign-off's configuration must name that start and netlist as well as
  ``REVB_BASE``.
