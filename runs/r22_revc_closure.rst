r22: revision C's layout and sign-off
=====================================

Closure of revision C.

Revision C beside revision A
----------------------------

The table sets revision C's final layout (the flow at commit d6da0af) beside release 1.3's
revision A as delivered, the ID change on the spares layout. Revision A's sign-off figures are
those recorded by run r19. Revision C's come from its sign-off run of this record,
``signoff run signoff/rdm_revc.toml -j 8``, which passed every check but one. It failed on the
record check alone, because ``runs/signoff.csv`` has no row for revision C yet, so it is not
signed off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3322 s
   PASS  goals        5 of 5 items passed, 0 s
           error run: runs/signoff.csv has no row for rdm_revc: run once with --record, and commit it
   SIGNOFF FAIL rdm_revc (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The clock figures come from the project's clock check (``make check-clock-tree``) on each final
layout. The wire lengths and the cells by class were measured for this record with
``scripts/wire_classes.py`` and ``scripts/cell_classes.py --ties`` on both final DEFs, with the
Makefile's LEF files. Revision A's DEF is run r19's layout, equal by hash to run r20's. Each
total wire agrees with sign-off's ``wire_length_um`` to the micrometre (4,305,082 um in run r19,
4,039,585 um in run r22). Utilization counts the standard cells and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, release 1.3
     - revision C
   * - worst setup, functional (slow corner)
     - +0.635 ns, ``haddr`` into ``hrdata[9]`` (r19)
     - +0.511 ns, ``haddr[6]`` into ``hrdata[3]`` (r22)
   * - worst setup, scan shift (slow corner)
     - +15.13 ns (r19)
     - +15.011 ns, the same path (r22)
   * - worst hold, functional (fast corner)
     - +0.050 ns, worst of both modes (r19)
     - +0.0516 ns, ``u_ctrl.active_set[50]`` (r22)
   * - worst hold, scan shift (fast corner)
     - included above (r19)
     - +0.0516 ns, the same end (r22)
   * - worst hold, slow corner, both modes
     - not in run r19's record
     - +0.222 ns (r22)
   * - ``core_clk`` insertion delay / skew, slow, own check
     - 2.549 / 0.528 ns (r19)
     - 2.246 / 0.273 ns (r22)
   * - ``core_clk`` insertion delay / skew, fast, own check
     - 1.330 / 0.368 ns (r19)
     - 1.126 / 0.228 ns (r22)
   * - ``fab_clk`` insertion delay / skew, slow / fast, own check
     - not in run r19's record
     - 1.382 / 0.205 ns, 0.654 / 0.111 ns (r22)
   * - ``core_clk`` mean arrival, slow: sign-off / the views' timing model
     - not in run r19's record / 2.086 ns (r17)
     - 2.117 / 1.938 ns (r22)
   * - clock slew, worst (sign-off)
     - 137.6 ps (r17)
     - 104.4 ps (r22)
   * - routed wire, ``core_clk`` trees
     - 324.4 mm, 2,098 nets (r22 on r19's layout)
     - 302.6 mm, 2,157 nets (r22)
   * - routed wire, ``fab_clk`` trees
     - 53.1 mm, 425 nets
     - 50.4 mm, 442 nets
   * - routed wire, reset trees
     - 95.3 mm, 628 nets
     - 89.4 mm, 593 nets
   * - routed wire, scan enable tree
     - 202.9 mm, 1,585 nets
     - 202.9 mm, 1,591 nets
   * - routed wire, signal nets
     - 3,629.3 mm, 41,423 nets
     - 3,394.3 mm, 41,383 nets
   * - routed wire, all
     - 4,305.1 mm (Metal1 0.7, Metal2 699.2, Metal3 1,386.6, Metal4 802.2, Metal5 1,416.4)
     - 4,039.6 mm (Metal1 0, Metal2 736.7, Metal3 1,315.0, Metal4 759.0, Metal5 1,228.9)
   * - power at the workload, of it the clock tree (typical corner)
     - 33.8 mW, 8.10 mW (r19)
     - 33.95 mW, 8.18 mW (r22)
   * - static IR drop, worst rail
     - 0.070% (r19)
     - 0.119%, 1.43 mV on ``VDD`` (r22)
   * - logic cells
     - 24,113 (r22 on r19's layout)
     - 24,064 (r22)
   * - registers
     - 10,569
     - 10,569
   * - tie cells
     - 1,234
     - 1,232
   * - clock tree buffers, clock gates
     - 2,409, 112
     - 2,448, 149
   * - reset and scan enable tree buffers
     - 2,196
     - 2,164
   * - hold buffers
     - 181: 161 buffers, 20 delay cells
     - 315: 41 buffers, 274 delay cells
   * - repair buffers, port buffers
     - 3,647, 340
     - 3,527, 340
   * - standard cells, spares and their tie cells apart
     - 44,801
     - 44,808
   * - spare cells, spare tie cells, antenna diodes
     - 742, 674, 3
     - 742, 674, 1
   * - placed cells, cell area (sign-off)
     - 46,220, 1,009,786 um2 (r19)
     - 46,225, 1,010,666 um2 (r22)
   * - utilization
     - 51.21% (r19)
     - 51.74% (r22)
   * - die
     - 4,314.24 x 1,096.20 um, 4,729,270 um2 (r19)
     - 3,054.24 x 1,527.12 um, 4,664,191 um2 (r22)
   * - DRC (main and extra rules), LVS
     - no marker, LVS clean (r19)
     - no marker, LVS clean (r22)

Revision C's tree reaches its registers 0.30 ns earlier than revision A's at the slow corner,
with half the skew. Revision A's figure carries release 1.2's ECO leaves. The 37 clock gates
that revision C has in addition are copies of 16 gates whose registers span more than 600 um
(``u_cell_copy1`` to ``u_cell_copy7``), seven of them of ``u_ctrl.u_active_gate``. The wire is
6.2% shorter in all, and shorter in every class but the scan enable tree, whose total is the
same within 4 um.

Revision C has 134 more hold buffers than revision A, and most of them are delay cells
(137 ``dlygate4sd3_1``, 112 ``dlygate4sd2_1`` and 25 ``dlygate4sd1_1``), where revision A's
are mostly ``buf_1``. Where they sit and which paths they pad was not looked at here. No
Metal1 wire is routed in revision C. Of revision A's 723 um on Metal1, 720 um are the spare tie
nets that its spares stage routed on their own (run r19), while revision C's ties were routed
with the design.

Two figures of revision C need a look before release. Its worst setup end, ``hrdata[3]`` from
``haddr[6]``, has +0.511 ns, which meets sign-off's limit of 0 but not the project's aim of
+0.6 ns, where revision A's worst end had +0.635 ns. And the mean ``core_clk`` arrival that
its timing model gives the top level, 1.938 ns at the slow corner, lies 0.18 ns below
sign-off's 2.117 ns, and below the earliest late arrival of the own clock check (1.973 ns).
The views, the clock check and sign-off each extract the wires on their own, and whether each
mean counts the 5% derate was not checked. The port budgets count from the model's mean
(Crossfield-RDM integration notes, section Port budgets), so where a budget starts differs by
0.18 ns between the model and sign-off. Neither figure was looked into further here.

The static IR drop rose from 0.070% to 0.119% (1.43 mV on ``VDD``), still far inside the 3%
per rail. Its worst point is at the north edge by the LLR pins (x 2,755 um, y 1,512 um).
