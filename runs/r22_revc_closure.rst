r22: revision C's layout and sign-off
=====================================

Closure of revision C.

Revision C beside revision A
----------------------------

The table sets revision C's final layout (the flow at commit d6da0af) beside release 1.3's
revision A as delivered, the ID change on the spares layout. Revision A's sign-off figures are
those recorded by run r19. Revision C's sign-off run (``signoff run signoff/rdm_revc.toml``,
``-j 8``) was still in its DRC check after 46 minutes when this table was written, and had
written no report yet, so its figures are marked not available. Every check that had ended
by then had passed, ``slack``, ``power``, ``ir`` and ``lvs`` among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 231 s
   PASS  power        4 of 4 items passed, 557 s
   PASS  ir           2 of 2 items passed, 893 s
   PASS  lvs          10 of 10 items passed, 928 s

The clock figures come from the project's clock check (``make check-clock-tree``) on each final
layout. The wire lengths and the cells by class were measured for this record with
``scripts/wire_classes.py`` and ``scripts/cell_classes.py --ties`` on both final DEFs, with the
Makefile's LEF files. Revision A's DEF is run r19's layout, equal by hash to run r20's.
Revision A's total wire, 4,305,082 um, is sign-off's ``wire_length_um`` of run r19. Utilization
is that of the floorplan check on each final DEF, SRAMs included, and for revision A it agrees
with run r19's 51.21%.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, release 1.3
     - revision C
   * - worst setup, functional, slow corner
     - +0.635 ns, ``hrdata[9]`` (r19)
     - not available, sign-off report not written (r22); ``slack`` passed
   * - worst setup, scan shift
     - +15.13 ns (r19)
     - not available, as above
   * - worst hold, functional, fast corner
     - +0.050 ns, worst of both modes (r19)
     - not available, as above
   * - worst hold, scan shift
     - included above (r19)
     - not available, as above
   * - ``core_clk`` insertion delay / skew, slow
     - 2.549 / 0.528 ns (r19)
     - 2.246 / 0.273 ns (r22)
   * - ``core_clk`` insertion delay / skew, fast
     - 1.330 / 0.368 ns (r19)
     - 1.126 / 0.228 ns (r22)
   * - ``fab_clk`` insertion delay / skew, slow / fast
     - not in run r19's record
     - 1.382 / 0.205 ns, 0.654 / 0.111 ns (r22)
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
     - not available, as above; ``power`` passed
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
   * - utilization (floorplan check)
     - 51.2% (r22 on r19's layout; r19: 51.21%)
     - 51.7% (r22)
   * - die area
     - 4,314.24 x 1,096.20 um, 4,729,270 um2 (r19)
     - 3,054.24 x 1,527.12 um, 4,664,191 um2 (r22, the DEF's outline)
   * - DRC (main and extra rules), LVS
     - no marker, LVS clean (r19)
     - DRC not available, still running (r22); ``lvs`` passed; the router's last pass
       reported 0 violations

Revision C's tree reaches its registers 0.30 ns earlier than revision A's at the slow corner,
with half the skew. Revision A's figure carries release 1.2's ECO leaves. The 37 clock gates
that revision C has in addition are copies of 16 gates whose registers span more than 600 um
(``u_cell_copy1`` to ``u_cell_copy7``), seven of them of ``u_ctrl.u_active_gate``. The wire is
6.2% shorter in all, and shorter in every class but the scan enable tree, whose total is the
same within 4 um.

Revision C has 134 more hold buffers than revision A, and most of them are delay cells
(137 ``dlygate4sd3_1``, 112 ``dlygate4sd2_1`` and 25 ``dlygate4sd1_1``), where revision A's
are mostly ``buf_1``. Where they sit and which paths they pad was not looked at here. No
Metal1 wire is routed in revision C. Revision A's 723 um on Metal1 belongs to the spare tie
nets, which its spares stage routed on their own, while revision C's ties were routed with the
design.
