r22: revision C's layout and sign-off
=====================================

Revision C was built by ``make revc`` from release 1.3's netlist (the ID copy's synthesis)
through the project's stages with its own settings, floorplan and clock scripts, then a setup
round on its extraction (``tools/revc.mk``). Each stage's database is kept in
``build/revc/flow`` (``1_floorplan`` to ``7_eco``) and the round's in ``build/revc/final``.
Every run here used 8 threads.

Clock tree
----------

The plan's tree (three wide gates copied by region, one root net to every region) was routed
first (commit 6b64ac5). The router's own extraction read 2.418 ns of insertion delay after the
detailed route, but the project's extraction, which the timing ECO balances on, put the lower
regions up to 0.4 ns after the upper ones, and the ECO's trim padded every region to them:

.. code-block:: text

   clock: extracted mean arrival by region east 2.339 lower0 2.473 lower1 2.668 lower2 2.686
          upper0 2.489 upper1 2.265 upper2 2.360 west 2.412
   FAIL core_clk at slow: insertion delay 2.797 ns (limit 2.7), skew 0.416 ns (limit 0.6)

The path to the latest register showed where the time went. The root drove all eight branches
over 5.5 mm of trunk wire (0.725 pF), and a delay buffer at its far end took 0.795 ns:

.. code-block:: text

     8    0.725    0.146    0.189    9.168 ^ clkbuf_root/X (sg13g2_buf_16)
     1    0.018    0.092    0.795    9.962 ^ clkbuf_delay_lower1_1/X (sg13g2_buf_4)
     2    0.039    0.038    0.130   10.092 ^ clkbuf_lower1/X (sg13g2_buf_16)

The second attempt (43e59f4) copied every gate whose registers span more than 600 um, by region
and in groups of at most 200 registers: 28 gates, 37 copies. The latest groups were then no
longer the wide gates, and the check read 2.720 ns, since the trunk still made the lower regions
late. The third (d6da0af) gave the root three spine repeaters, over the outer SRAM columns and
in the lower channel under it, each region's branch on the nearest of them. The root's net fell
to about 2.3 mm and the extracted regions came within 0.09 ns of each other:

.. code-block:: text

   clock: extracted mean arrival by region east 2.196 lower0 2.234 lower1 2.229 lower2 2.234
          upper0 2.203 upper1 2.205 upper2 2.157 west 2.250
   pass core_clk at slow: insertion delay 2.246 ns (limit 2.7), skew 0.273 ns (limit 0.6)
   pass core_clk at fast: insertion delay 1.126 ns (limit 2.7), skew 0.228 ns (limit 0.6)

The skew aim of 0.45 ns is met and the insertion aim of 2.2 ns is missed by 46 ps
(specification, The tree as built).

First sign-off and the setup round
----------------------------------

``signoff run signoff/rdm_revc.toml -j 8`` on that layout passed every check but the record
(``runs/signoff.csv`` had no row for revision C yet), with setup at +0.511 ns, under the
project's aim of +0.6 ns. The timing ECO had read +0.719 ns on the router's own extraction. On
sign-off's parasitics the router with the corrected timer reads sign-off's slack within 1 ps at
all 200 worst setup ends (``make timer-compare``), so the gap was the ECO's wires, not the timer.
The worst path ran from ``haddr[6]`` through the AHB read multiplexer, where a ``nand4_1`` drove
a 330 um net to the ``or4_1`` beside ``hrdata[3]``'s register:

.. code-block:: text

     1    0.0063    0.1470    0.1854    8.5117 ^ _33183_/Y (sg13g2_a22oi_1)
     1    0.0600    1.0955    0.9920    9.5037 v _33185_/Y (sg13g2_nand4_1)
     1    0.0034    0.0853    0.5591   10.0629 v _33231_/X (sg13g2_or4_1)
                                        0.5106   slack (MET)

Revision C therefore gets revision B's setup round on its extracted wires (``tools/revc.mk``,
``flow/rdm_revb/timing.tcl`` with the 0.66 ns margin and the gate at +0.6 and +0.03 ns). The
round's repair alone resized 8 cells for 11 ps and took back every buffer that it tried on that
net. A larger worth of area per period, set as repair started, gave the same table of moves and
was dropped. The round now first
puts a ``buf_4`` beside every ``x1`` driver of a net over 150 um on a path under the margin
(``flow/rdm_revc/round_drivers.tcl``): three ``nand4_1`` of the read multiplexer, with three
cells added and six nets routed again. The round's gate on the final layout, extracted again:

.. code-block:: text

   pass setup slow +0.7206 ns (aim +0.600), u_store.sram_wdata[124]$_DFF_PP0_/D <- u_row_reader.rd_valid$_DFFE_PP0P_/Q
   pass hold slow +0.2216 ns (aim +0.030)
   pass setup fast +3.0395 ns (aim +0.600)
   pass hold fast +0.0516 ns (aim +0.030), u_ctrl.active_set[50]$_DFF_PP0_/SCD <- u_ctrl.active_set[56]$_DFF_PP0_/Q

The round script takes its start, name and reports from its caller now; revision B's round
rebuilt with it to the same DEF (``make check-chain-starts``, all five hashes OK).

Sign-off on a clean checkout
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``6b1d324`` with an empty build
folder rebuilt release 1.1's to 1.3's layouts and held their final DEFs to the hashes of runs r17
and r20, ran the hash check on a changed DEF (rejected, as it must be), built revision C (its
flow and round DEFs equal by sha256 to the working build's: ``1ba783b5...`` and
``3cb33e2c...``), the views of the three revisions with their read-back, and then:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 138 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  rtl          6 of 6 items passed, 380 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  lvs          10 of 10 items passed, 878 s
   PASS  drc          3 of 3 items passed, 3504 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rdm_revc: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.721 ns at the slow corner (``u_row_reader.rd_valid`` into
``u_store.sram_wdata[124]``), the AHB read path now at +0.76 ns (``hrdata[12]``; ``hrdata[3]`` +0.81 ns), and hold +0.052 ns at the fast
corner in both modes. The own checks on the final layout passed 12 of 12, with the ECO change
check and its bad input skipped since revision C has no start. The recorded figures went into
``runs/signoff.csv`` and were committed as ``544655e``.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``544655e``
with an empty build folder, took 35 minutes. It rebuilt every layout to the same DEFs (revision
C's flow and final DEFs again ``1ba783b5...`` and ``3cb33e2c...``), held the five hashes, saw
the changed DEF rejected, read the views back, and gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 135 s
   PASS  lvs          10 of 10 items passed, 857 s
   PASS  drc          3 of 3 items passed, 860 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_revc: 31 passed; not applicable: frozen, levels, faults
   own checks: 12 passed, 0 failed, 2 skipped

The sign-off command leaves the kit's extra DRC rules out of a release of over 10,000 cells; the
record run above ran them on the same layout with no marker.

Revision C beside revision A
----------------------------

The table sets revision C's final layout (after its setup round) beside release 1.3's revision
A as delivered, the ID change on the spares layout. Revision A's sign-off figures are those
recorded by run r19, revision C's those of the record run above.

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
     - +0.721 ns, ``u_row_reader.rd_valid`` into ``u_store.sram_wdata[124]`` (r22)
   * - worst setup, scan shift (slow corner)
     - +15.13 ns (r19)
     - +15.258 ns (r22)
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
     - 3,394.3 mm, 41,386 nets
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
     - 24,067, three of them the round's buffers (r22)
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
     - 44,811
   * - spare cells, spare tie cells, antenna diodes
     - 742, 674, 3
     - 742, 674, 1
   * - placed cells, cell area (sign-off)
     - 46,220, 1,009,786 um2 (r19)
     - 46,228, 1,010,710 um2 (r22)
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

The first sign-off run of this record read +0.511 ns of setup on ``hrdata[3]``, which the setup
round above took to +0.81 ns. The mean ``core_clk`` arrival that revision C's timing model gives
the top level, 1.938 ns at the slow corner, lies 0.18 ns below sign-off's 2.117 ns, and below
the earliest late arrival of the own clock check (1.973 ns). The models are written from
constraints without the ports' driving cell, so the clock starts at an ideal edge on the pin.
Timed on the final layout with the models' slow-corner SPEF, the mean reads 2.160 ns with the
``buf_4`` driving cell and 1.938 ns without it, which accounts for the gap; the port net runs
530 um down the store gap to the entry buffer. At the top level the real clock driver takes
the driving cell's place (Crossfield-RDM integration notes, section The models' clock
reference).

The static IR drop rose from 0.070% to 0.119% (1.43 mV on ``VDD``), still far inside the 3%
per rail. Its worst point is at the north edge by the LLR pins (x 2,755 um, y 1,512 um).
