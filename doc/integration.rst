==================================
Crossfield-RDM integration notes
==================================

``rdm`` is a flat hard block of 4,314.24 x 1,096.20 um in IHP SG13G2. It sits in the receive
column between the demodulator to the north and the decoder to the south, takes ``core_clk``
(115 MHz) and ``fab_clk`` (100 MHz, asynchronous), and has its supply pins on TopMetal2. It is
delivered in two revisions that differ only at the decoder read port:

* revision A, with ``dec_*`` on the west third of the south edge and 3.5 ns budgets on that
  port. It is release 1.2's layout: release 1.1's signed-off revision A with the faster ACK/RI
  pass put in by a functional ECO (``make uci``, run r17). It feeds the current top-level trial.
* revision B, with ``dec_*`` moved to the east third of the south edge in the same order and
  4.3 ns budgets on that port. It is an ECO on revision A's routed database, built by
  ``make revb``, and signed off in the same run. Macros, the clock tree and every other pin
  are revision A's.

Release 1.2 changes nothing at the pins, in the pin order, the outline or the supply straps
against release 1.1, and the ACK/RI port keeps its protocol and its 3.9 ns budgets. What the
top level sees is the ACK/RI stream running at up to a beat a cycle, and no longer any need to
space the data symbols a symbol period apart (``doc/interface.rst``). A top built on release
1.1's views takes release 1.2's views in their place.

Release 1.3 adds spare cells to revision A and, as a metal-only ECO on them, sets the ID
register's low byte to 0x02 (section Spare cells for metal fixes). Revision B is rebuilt on that
layout. The pins, pin order, outline, supply straps and port budgets are release 1.2's. The
figures in the sections below are those of release 1.2's views (run r17). Release 1.3's views
were built and read back in run r19 (``make check-views``), and the pin order tables compared
equal with the committed ones, but their timing figures were not copied into these notes.

Release 1.4 adds revision C, release 1.3's function in a new layout with a 2:1 outline of
3,054.24 x 1,527.12 um for a chip that has a shorter slot for the block. It has pins, a
floorplan, power straps and a clock tree of its own, and section Revision C describes it. The
other sections are about revisions A and B.

Release 1.6 adds revision C1, revision C with a new status bit put in by metal alone, and section
Revision C1 says what it changes for the top level.

Release 1.7 adds revision D, revision C1's function built anew in revision B's outline and pins,
and section Replacing revision B with revision D says what changes when it takes revision B's
place.

Release 1.8 adds a second grade of the same revision D, with ``core_clk`` at 122.88 MHz, and
section Running revision D at 122.88 MHz says what a top level at that clock needs.

What the top level receives
===========================

``make views`` builds every view of the three revisions from a clean checkout, in
``build/views/revA``, ``build/views/revB`` and ``build/views/revC``. ``make views-revA``,
``make views-revB`` or ``make views-revC`` builds one. Only the pin order tables are committed, because they are the contract with the top level.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``rdm.gds``
     - the final layout merged with the cell and SRAM layouts, top cell ``rdm``, pin shapes on
       datatype 2 with their labels on datatype 25, outline on 189/4
   * - abstract
     - ``rdm.lef``
     - ``CLASS BLOCK``, signal pins with antenna areas, ``VDD`` and ``VSS`` on TopMetal2,
       obstructions on Metal1 to TopMetal2
   * - timing models, functional mode
     - ``rdm_slow.lib``, ``rdm_typ.lib``, ``rdm_fast.lib``
     - cell ``rdm`` in library ``rdm_CORNER``, with the mode and the budgets' reference in the
       library comment
   * - timing models, scan shift mode
     - ``rdm_shift_slow.lib``, ``rdm_shift_fast.lib``
     - cell ``rdm`` in library ``rdm_shift_CORNER``, written from the shift constraints on the
       same parasitics, with the mode and the budgets' reference in the library comment
   * - netlist
     - ``rdm.v``
     - the final netlist, SRAMs as ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - parasitics
     - ``rdm_slow.spef``, ``rdm_typ.spef``, ``rdm_fast.spef``
     - extracted from the final layout
   * - constraints
     - ``rdm_func.sdc``, ``rdm_shift.sdc``
     - the block constraints of each mode, resolved on the final layout
   * - pin order
     - ``pins_revA.csv``, ``pins_revB.csv``, ``pins_revC.csv``
     - port, edge, layer and position of every signal pin, committed under ``doc/``

The corners are those of sign-off.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Each timing model is written in a session that has only its own corner and mode loaded. With
several corners loaded, the fast model would take the slow clock-to-output and hide hold misses
at the top. The shift model of a corner reads the SPEF that the functional session of that
corner extracted. The models come from the block constraints without ``set_driving_cell``, so
the top's own drivers are counted once. Their setup, hold and output arcs include the block's
5% on-chip variation derates, and their clock tree path arcs do not. A top that derates every
cell therefore counts the derates twice on the output arcs, which is pessimistic.

The kit has one OpenRCX rule set for this metal stack, and sign-off extracts every corner with
it, with the technology LEF's via resistances. We do the same, and scale the capacitance by
1.12 at the slow corner and 0.88 at the fast one in the SPEF's capacitance unit, as sign-off
does. The kit's min, nom and max rule sets, which were derived for another extractor, read
2.7 times the wire capacitance on this layout (1,635 pF against 614 pF for nom) and are not
used, although their spread (1.11 and 0.89) agrees with the scaling.

Differences between the revisions
=================================

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - ``dec_*`` pins (south edge, Metal4)
     - x = 745.44 to 929.76 um
     - x = 3,385.44 to 3,569.76 um, same order
   * - ``dec_*`` budgets, in and out
     - 3.5 ns
     - 4.3 ns
   * - layout
     - release 1.1's with the functional ECO (run r17)
     - revision A's final database with the port ECO
   * - mean ``core_clk`` arrival at the registers, slow / typ / fast
     - 2.086 / 1.342 / 0.920 ns (release 1.1: 2.073 / 1.334 / 0.916 ns)
     - 2.094 / 1.347 / 0.924 ns
   * - mean ``fab_clk`` arrival at the registers, slow / typ / fast
     - 1.300 / 0.818 / 0.546 ns
     - 1.299 / 0.818 / 0.546 ns

The arrivals are those of the views of run r17. The outline, the other 167 signal pins and the supply
pins are the same in both revisions, as the pin order tables show. The macros and the clock
tree are frozen by revision B's ECO, and its netlist must stay equivalent to the frozen RTL,
which revision B's own sign-off checks. The top level moves only the decoder-side wiring and
reads revision B's views.

The two floorplans below show the final layouts of release 1.3, revision A above revision B:
cell density in 20 um tiles, the SRAMs, the TopMetal straps and the pins by interface. In
revision A the spare cells and their tie cells, which the spares stage added to release 1.2's
layout, are marked in pink, one cluster to each of the 33 regions. In revision B the ``dec_*``
pins (green) sit just east of ``bank_q1`` on the south edge, and the cells that its port ECO and
setup round added, resized or moved against revision A are marked: the new repeaters run west
along the channel above the lower bank SRAMs, from the new pins to the port's registers, which
stay where revision A placed them near the old pins. Both pictures are generated files, drawn by
``scripts/floorplan_image.py`` with ``make doc/layout.png`` and ``make doc/layout_revB.png`` and
committed with it.

.. image:: layout.png
   :alt: Revision A: the 3 x 3 SRAM array, logic density around it, dec_* pins at the west third of the south edge, the spare clusters marked

.. image:: layout_revB.png
   :alt: Revision B: the same floorplan, dec_* pins at the east third of the south edge, the ECO's repeaters marked along the channel above the lower SRAMs

Pin order
=========

The pin order table has one line for each signal pin: its port name, the edge, the layer and
the position of the pin centre in um. The position is measured along the edge from the die's
south-west corner, that is x on the north and south edges and y on the east and west edges.
The lines run over the north, east, south and west edges in that order, each by rising
position. The table's first line says that it is generated. ``scripts/pin_table.py`` writes it
from the final DEF, and sign-off compares the committed table with the one just built.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layer
     - position (um)
   * - ``core_rst_n``, ``core_clk``
     - 2
     - north
     - Metal4
     - 1,729.44 and 1,760.16
   * - ``llr_*``
     - 30
     - north
     - Metal4
     - 3,384.48 to 3,412.32
   * - ``uci_*``
     - 28
     - east
     - Metal3
     - 671.58 to 843.78
   * - ``dec_*``, revision A
     - 193
     - south
     - Metal4
     - 745.44 to 929.76
   * - ``dec_*``, revision B
     - 193
     - south
     - Metal4
     - 3,385.44 to 3,569.76
   * - ``h*``, ``irq``
     - 87
     - west
     - Metal3
     - 331.38 to 1,041.18
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 17
     - west
     - Metal3
     - 51.66 to 298.62
   * - ``fab_clk``, ``fab_rst_n``, ``test_mode``
     - 3
     - west
     - Metal3
     - 299.46 to 301.14

Pins are 0.2 um wide and 0.72 um deep, at least two routing tracks apart (0.96 um on Metal4,
0.84 um on Metal3).

Clock entry and insertion delay
===============================

``core_clk`` enters at the north edge (x = 1,760.16 um), in the 40 um gap between the store SRAMs
``u_store0`` and ``u_store1``, and ``fab_clk`` enters at the west edge (y = 299.46 um). The
neighbouring blocks are balanced to an insertion delay of at most 2.7 ns. On release 1.2's
revision A the project's clock check measured a latest arrival of 2.549 ns at the slow corner
and 1.330 ns at the fast corner, over every register and SRAM clock pin, with a skew of 0.528 ns
and 0.368 ns (run r17; release 1.1: 2.381 ns and 0.366 ns). The rise comes from the new leaves
and branches that the functional ECO hung beside the planned ones for its 137 registers.
Revision B keeps revision A's tree and measured 2.554 ns and 1.341 ns, with skews of 0.509 ns
and 0.373 ns.

The port budgets count from the mean clock arrival at the block's registers, not from the clock
pin. Each timing model gives that arrival in its library comment, and its clock pin carries it
as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. For example, at the slow corner
of revision A the mean arrival is 2.086 ns, so ``dec_rd_addr`` must reach its pin by
2.086 + 3.5 = 5.586 ns after the edge at the block's ``core_clk`` pin. A top whose tree clocks
the decoder's launching register 2.086 ns after that edge has the full 3.5 ns for its
clock-to-output and wire.

Power pins and straps
=====================

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 4 um wide, that run from x = 10.08 to
4,304.16 um. The two nets alternate every 37.8 um, so each net repeats at 75.6 um. There are 15
``VSS`` straps (the lowest at y = 24.34 um, the highest at 1,082.74 um) and 14 ``VDD`` straps
between them. Under them the block has TopMetal1 straps of 4 um at 75.6 um, Metal5 straps of
2 um at 45.36 um that also cross the SRAMs' supply pins, and Metal1 rails. The SRAMs' array
supply joins ``VDD`` inside the block.

The top level must join its grid to the TopMetal2 straps along their length. The abstract
blocks TopMetal2 over the rest of the strap area, so a top-level TopMetal2 line may cross the
block only on a strap of its own net. No top-level TopMetal2 line on the block may be wider
than 5 um, because the kit's wide-line spacing rule (TM2.bR) would then apply between it and
the block's straps.

IR-drop share
=============

The specification allows 3% of static drop on each rail from the supply to the cells, and the
block's drop adds to that of the levels above. Sign-off measured 0.070% (0.84 mV) inside both
revisions of release 1.2 at the typical corner, with every TopMetal2 pin shape as an ideal
source (run r17). That leaves the top level 2.93% between its supply and the block's straps. The block's figure
holds only where the top feeds the straps over their length. Feeding them at their ends alone
would add the straps' own resistance, which was not measured.

Metal fill and density
======================

The block carries no fill on any layer. Its GDS holds the cells, the nine SRAMs as the kit
draws them, the routing and the power grid, and sign-off's DRC of the block leaves the kit's
density rules out. Those rules must be met at the top level, which fills the whole die with the
block in place and runs the kit's density rules on the merged layout. Over the block's outline
the top level must:

* fill every layer that the kit's density rules name: Activ, GatPoly, Metal1 to Metal5,
  TopMetal1 and TopMetal2,
* count the SRAMs as drawn. Their layout reaches up to Metal4 and carries neither fill nor a
  no-fill marking. On Metal1 to Metal4 they are already above the global minimum of 35%, so
  fill can be kept out of their outlines on those layers at no cost in density, and we
  recommend it, so that the SRAMs keep the layout that the kit delivers. Metal5 and the top
  metals over the SRAMs take fill like the rest of the block,
* keep TopMetal2 fill beside the block's 4 um straps to TM2.bR: a fill shape wider than 5 um
  that runs beside a strap for more than 50 um must stay 5 um from it.

The block sets no fill keep-out of its own. The table gives the density that the top level
starts from, measured as the kit's rules measure it: global density over the block's outline,
and 800 um windows stepped by 400 um, with a last row and column of windows on the outline's
top and right edges (20 windows on this outline). The figures come from
``scripts/metal_density.py`` (``make metal-density``) on release 1.2's final layouts, those
of run r17, and revision C's (``make metal-density-revc``, 21 windows on its outline) on its
final layout of run r22. On release 1.1's revision A the kit's own density deck gave the same
global figures and flagged the same windows.

.. list-table::
   :header-rows: 1

   * - layer
     - kit minimum, global / window
     - revision A: global, lowest window, windows below
     - revision B: global, lowest window, windows below
     - revision C: global, lowest window, windows below
   * - Activ
     - 35% (AFil.g) / 25% (AFil.g2)
     - 31.2%, 30.1%, 0
     - 31.2%, 30.1%, 0
     - 31.3%, 29.4%, 0
   * - GatPoly
     - 15% (GFil.g) / none
     - 24.2%, 20.2%, none
     - 24.2%, 20.1%, none
     - 24.1%, 20.4%, none
   * - Metal1
     - 35% (M1.j) / 25% (M1Fil.h)
     - 24.8%, 15.9%, 6
     - 24.9%, 15.9%, 6
     - 25.1%, 19.2%, 6
   * - Metal2
     - 35% (M2.j) / 25% (M2Fil.h)
     - 14.4%, 2.8%, 20
     - 14.4%, 2.8%, 20
     - 14.7%, 8.1%, 21
   * - Metal3
     - 35% (M3.j) / 25% (M3Fil.h)
     - 18.0%, 3.2%, 12
     - 18.5%, 3.3%, 12
     - 17.9%, 9.1%, 19
   * - Metal4
     - 35% (M4.j) / 25% (M4Fil.h)
     - 17.4%, 2.5%, 15
     - 17.6%, 2.7%, 14
     - 17.4%, 8.8%, 18
   * - Metal5
     - 35% (M5.j) / 25% (M5Fil.h)
     - 15.0%, 10.0%, 20
     - 15.3%, 10.1%, 20
     - 14.2%, 10.2%, 21
   * - TopMetal1
     - 25% (TM1.c) / none
     - 10.1%, 10.0%, none
     - 10.1%, 10.0%, none
     - 10.1%, 10.0%, none
   * - TopMetal2
     - 25% (TM2.c) / none
     - 10.5%, 10.4%, none
     - 10.5%, 10.4%, none
     - 10.4%, 10.4%, none

Every metal layer and Activ lie below their global minimum, so the fill over the block must add
roughly 10 to 21 points on Metal1 to Metal5, 15 points on the top metals and 4 points of Activ.
The shortfall sits outside the SRAMs: there Metal2 to Metal4 reach only 5 to 9%, against 38 to
48% inside the SRAM outlines, which cover 28.6% of the block. The sparsest windows lie at the
two ends of the strip, where the logic is thinly placed, and Metal2 to Metal4 fall to 2.5 to
3.3% in the easternmost windows. No layer and no window is above its maximum (60% global and
75% in a window for the metals, 55% and 65% for Activ, 70% for the top metals). The highest
figure is Activ's 34.4% in one window.

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and released through a
two-register synchronizer inside the block, so the top needs no synchronizer of its own. In
revision D the fabric reset is AHB-Lite's HRESETn: the AHB slave takes it without a
synchronizer, so the top must release it on a ``fab_clk`` edge, as AHB-Lite requires, and a
transfer at the first edge after the release then works as any other (Crossfield-RDM interface,
section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - latest release after the clock
   * - ``core_rst_n``
     - ``core_clk``
     - 50 ns
     - 4.35 ns
   * - ``fab_rst_n``
     - ``fab_clk``
     - 50 ns
     - 5.0 ns; in revision D not before the mean register arrival of ``fab_clk``

The minimum length of 50 ns (five ``fab_clk`` cycles) and what each reset clears are given in
Crossfield-RDM interface, section Resets. The release may come up to half a period after the
clock's edge at the block's pin. Unlike the other budgets, this one counts from the edge and
not from the mean register arrival, and the block keeps the release's path from the pin within
one period, outside delay included. In revision D ``fab_rst_n``'s release is timed into the AHB
slave's registers as a synchronous input: recovery against the 5.0 ns from the edge, and removal
against a release no earlier than the mean register arrival of ``fab_clk`` in the timing
models, as the AHB inputs' hold is counted. A top level that releases HRESETn from a register
on ``fab_clk`` meets both. Revisions A to C1 take a release at any time, and in them a transfer
in the first two ``fab_clk`` cycles after it has no effect. With ``test_mode`` = 1 the
synchronizers are bypassed, so a reset port then drives the registers directly. In scan shift
both resets are held inactive.

Port budgets
============

A budget is the time that the outside takes, counted from the mean register clock arrival
given in the timing model. An input budget is the latest arrival at the pin, and an output
budget the time that the outside needs after the pin. Hold counts from the same reference with
zero outside delay.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input (ns)
     - output (ns)
   * - LLR stream (``llr_*``)
     - ``core_clk``
     - 3.5
     - 3.9
   * - ACK/RI stream (``uci_*``)
     - ``core_clk``
     - 3.9
     - 3.9
   * - decoder read port (``dec_*``), revision A
     - ``core_clk``
     - 3.5
     - 3.5
   * - decoder read port (``dec_*``), revision B
     - ``core_clk``
     - 4.3
     - 4.3
   * - AHB-Lite and interrupt (``h*``, ``irq``)
     - ``fab_clk``
     - 4.5
     - 4.5
   * - test and scan ports
     - their chain's clock
     - half a period
     - half a period

Sign-off times these budgets on each revision's flat layout. ``make check-views`` reads each
revision's abstract and timing models back into a host design that places the block, and
times every budgeted port at each corner. Its worst slacks are estimates, because they rest on
the abstract and the timing models (views of run r17, release 1.2).

.. list-table::
   :header-rows: 1

   * - interface
     - revision A setup, slow (ns)
     - revision A hold, fast (ns)
     - revision B setup, slow (ns)
     - revision B hold, fast (ns)
   * - ``llr_*`` in / out
     - 2.970 / 3.068
     - 0.273 / 0.459
     - 2.964 / 3.073
     - 0.276 / 0.456
   * - ``uci_*`` in / out
     - 1.445 / 3.281
     - 0.167 / 0.275
     - 1.441 / 3.285
     - 0.169 / 0.273
   * - ``dec_*`` in / out
     - 2.988 / 1.714
     - 0.193 / 0.309
     - 1.759 / 1.135
     - 0.352 / 0.489
   * - ``h*``, ``irq`` in / out
     - 0.800 / 3.488
     - 0.051 / 0.154
     - 0.801 / 3.484
     - 0.051 / 0.154

In revision B the outside takes 0.8 ns more of the cycle on the decoder port. The ECO's
repeaters make the worst output path inside the block shorter than in revision A, so the
outputs' setup slack falls only from 1.71 to 1.14 ns. The inputs now cross the 2.6 mm from the
east pins to their registers, and their slack falls from 2.99 to 1.76 ns. The ACK/RI port keeps
its slack within 25 ps of release 1.1's, since the functional ECO's registers are internal to
the row reader.

Scan shift
==========

In scan shift both clocks run at 25 MHz (40 ns), ``test_mode`` and ``scan_en`` are held at 1,
and both resets are held inactive. The shift models have no arc on these four ports, and every
other port has half a period (20 ns) outside the block, counted from the mean register clock
arrival in the model's library comment as in functional mode. Chain 7 holds the fabric's
registers and shifts on ``fab_clk``, the other chains on ``core_clk``. A chain that begins on
one of the SRAMs' falling-edge input registers has its ``scan_in`` arcs on the falling edge
of ``core_clk``, so the top launches that pin's data from the falling edge (chains 2 to 5 in
the layouts of run r17). ``rdm_shift.sdc`` gives every scan port its clock and edge, and the
read-back takes them from there.

``make check-views`` reads the shift models back at the slow and fast corners, as it does the
functional ones. The worst slacks are estimates, from the shift views of run r17.

.. list-table::
   :header-rows: 1

   * - interface
     - revision A setup, slow (ns)
     - revision A hold, fast (ns)
     - revision B setup, slow (ns)
     - revision B hold, fast (ns)
   * - ``scan_in[*]`` / ``scan_out[*]``
     - 17.943 / 16.905
     - 0.071 / 0.397
     - 17.751 / 16.895
     - 0.075 / 0.394
   * - functional ports, worst in / out
     - 15.300 / 16.519
     - 0.051 / 0.154
     - 15.301 / 16.740
     - 0.051 / 0.154

Spare cells for metal fixes
===========================

From release 1.3 both revisions carry 742 spare cells in 33 clusters, so that the next logic
fix can be made in the metal layers alone. The specification's section Spare cells gives the
plan, the kinds in each set and the rules for placing and connecting them. The table lists the
clusters of release 1.3's revision A: the centre of each cluster in die coordinates, the module
that most named cells within 60 um of it belong to, its set and how many spares are left after
the ID change. ``make spares-table`` prints the same table with the count of every kind, and
``make check-spares LAYOUT_OUT=build/id/flow`` counts the spares that a fix has used and those
left. Revision B holds the same clusters in the same places.

========== ====== ====== ================= ================ ====== ====
region     x (um) y (um) module nearby     set              spares left
========== ====== ====== ================= ================ ====== ====
``hrdata`` 597    555    ``u_ahb_regs``    read multiplexer 38     36
``w0``     69     450    none              general          22     22
``w1``     460    130    none              general          22     22
``w2``     460    361    none              general          22     22
``w3``     463    780    ``u_ctrl``        general          22     22
``w4``     459    981    ``u_descrambler`` general          22     22
``w5``     800    131    ``u_ctrl``        general          22     22
``w6``     802    360    ``u_ctrl``        general          22     22
``w7``     802    592    ``u_ahb_regs``    general          22     22
``w8``     801    802    ``u_ctrl``        general          22     22
``w9``     799    984    ``u_cfg_sync``    general          22     22
``u1``     1,152  782    ``u_ctrl``        general          22     22
``u2``     1,552  778    ``u_ctrl``        general          22     22
``u3``     1,951  775    ``u_store``       general          22     22
``u4``     2,349  779    ``u_llr_in``      general          22     22
``u5``     2,750  780    ``u_store2``      general          22     22
``u6``     3,150  780    ``u_store``       general          22     22
``l1``     1,150  356    ``u_lane_xbar``   general          22     22
``l2``     1,550  355    ``u_lane_xbar``   general          22     22
``l3``     1,948  354    ``u_lane_xbar``   general          22     22
``l4``     2,351  356    ``u_lane_xbar``   general          22     22
``l5``     2,747  354    ``u_lane_xbar``   general          22     22
``l6``     3,146  357    ``u_lane_xbar``   general          22     22
``e1``     3,532  127    ``u_bit_collect`` general          22     22
``e2``     3,531  361    ``u_bit_collect`` general          22     22
``e3``     3,429  620    ``u_bit_collect`` general          22     22
``e4``     3,651  706    ``u_row_reader``  general          22     22
``e5``     3,528  1,003  ``u_row_reader``  general          22     22
``e6``     3,850  130    none              general          22     22
``e7``     3,850  361    none              general          22     22
``e8``     3,850  590    ``u_uci_out``     general          22     22
``e9``     3,847  801    ``u_uci_out``     general          22     22
``e10``    3,850  1,000  none              general          22     22
========== ====== ====== ================= ================ ====== ====

Each general cluster holds three ``inv_1``, two each of ``nand2_1``, ``nor2_1``, ``a21oi_1``,
``o21ai_1``, ``a22oi_1``, ``sdfrbpq_1`` and ``antennanp``, and one each of ``a221oi_1``,
``nand3_1``, ``mux2_1``, ``xor2_1`` and ``buf_8``. The ``hrdata`` cluster holds the read
multiplexer's set of 38, listed in the specification.

Spares follow one naming and tie convention:

* A spare is named ``spare_REGION_KIND_N``, where KIND is its cell without ``sg13g2_`` (for
  example ``spare_w3_nand2_1_0``). Its tie cell is ``spare_REGION_tielo_M`` and their net
  ``spare_REGION_tie_M``. M counts the tie cells of a region in the order of placement and does
  not follow N, so a spare's tie is found through its input net.
* Every signal and clock input of a spare is on its own ``sg13g2_tielo`` beside it, and its
  outputs are open. A spare flop therefore has D, SCD, SCE, CLK and RESET_B low, so it is held
  in reset with its clock stopped, and it is on no scan chain. The diodes (``antennanp``) have no
  tie and stay open.
* The spares, their tie cells and tie nets are marked dont_touch in the database, so repair and
  sweeps leave them.
* A fix cuts the tie net of each spare that it uses and leaves the tie cell in place with its
  output open, so that no cell is removed or moved. A fix that uses a spare flop connects its
  clock, reset and scan pins as the specification's section Spare cells describes.

The ID change of release 1.3 used two spares of the ``hrdata`` cluster, and no other cluster
changed:

.. list-table::
   :header-rows: 1

   * - spare
     - drives
     - inputs
     - tie net cut, tie cell left open
   * - ``spare_hrdata_and2_1_0``
     - D of ``u_ahb_regs.hrdata[0]``
     - A: the old input net ``_07865_``; B: ``_08512_``
     - ``spare_hrdata_tie_20``, ``spare_hrdata_tielo_20``
   * - ``spare_hrdata_nand2b_1_0``
     - D of ``u_ahb_regs.hrdata[1]``
     - A_N: the old input net ``_07922_``; B: ``_08512_``
     - ``spare_hrdata_tie_22``, ``spare_hrdata_tielo_22``

The ``hrdata`` cluster keeps 36 spares, among them one ``and2_1`` and no ``nand2b_1``. A fix
through an added gate on the ``hrdata`` paths costs about 0.4 ns of setup even beside the
registers, which is more than their worst ends have above the project's aim (specification,
Spare cells).

Release 1.3 changes these masks against release 1.2's revision A. Every other layer is as in
release 1.2, as sign-off's frozen tables of the two stages check.

.. list-table::
   :header-rows: 1

   * - stage
     - layers changed
     - layers unchanged
   * - spare cells, against release 1.2's revision A
     - the base layers below Metal1 (the new spares and tie cells, and the fillers taken out
       and put back round the anchors), Metal1, Via1, Metal2, Via2 and Metal3 (the tie nets)
     - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
   * - ID change, against the spare cells' layout
     - Metal1, Via1, Metal2, Via2 and Metal3
     - the base layers, and Via3 up to TopMetal2
   * - release 1.3's revision A, against release 1.2's
     - the base layers, Metal1 to Metal3, Via1 and Via2
     - Via3 up to TopMetal2

Revision B is rebuilt on release 1.3's revision A by its port ECO and setup round, which add,
resize and move cells and route nets again, so its masks differ from revision A's on every layer
up to Metal5.

Software reads the change in the ID register. Both revisions of release 1.3 read 0x5244_4D02,
where the low byte 0x02 is the revision of the block's function. Release 1.2's layouts read
0x5244_4D01 although they have release 1.2's ACK/RI pass, so software that reads 0x01 must keep
the first beat of symbol 11 one symbol period after that of symbol 10 when full ACK and RI
vectors are configured (Crossfield-RDM interface, section Registers).

Revision C
==========

Revision C is the block for a chip that has a slot half as long as the strip, with the
demodulator and the control decoder to its north, the turbo decoder to its east, and the
fabric and the test controller to its west. Its function is release 1.3's, with the ACK/RI pass
and the ID change, from the same constraints, libraries and grid layers. Since release 1.5 it is
built from the power copy of that RTL (Crossfield-RDM specification, section Power recovery),
which changes when registers load and nothing at the ports, so the block draws 18.52 mW at the
workload instead of 33.95 mW. Its outline is 3,054.24 x 1,527.12 um (4,664,191 um2), exactly 2:1,
with a core of 398 rows by 6,321 sites. The pins, the floorplan, the power straps, the clock
tree and the spares are new, so revision C is a new layout and not an ECO, and it keeps
nothing of revision A's (Crossfield-RDM specification, section Revision C: the block in a 2:1
outline). ``make revc`` builds it through the stages into ``build/revc/flow`` and then a setup
round on its extracted wires into ``build/revc/final``, the final layout that the views are
made from. The figures below come from release 1.5's layout, signed off in run r25; release
1.4's are in run r22.

The nine SRAMs keep revision A's array of three columns and three rows. The store row lies
along the north edge with its pins down, and the two bank rows face the lower channel. The
ends beside the array are 300 um wide, and the band under the store, 621 um high, takes the
row reader, LLR input, descrambler and bit collection. The picture shows the final layout in
the style of revisions A and B: cell density in 20 um tiles, the SRAMs, the TopMetal straps,
the pins by interface, and the 742 spare cells and 674 tie cells in pink. It is a generated
file, drawn by ``scripts/floorplan_image.py`` with ``make doc/layout_revC.png``.

.. image:: layout_revC.png
   :alt: Revision C: the 3 x 3 SRAM array with the store row on the north edge, logic in the band under the store and in the lower channel, dec_* pins on the east edge, the 33 spare clusters marked

Differences from revision A
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - revision A (release 1.3)
     - revision C
   * - outline
     - 4,314.24 x 1,096.20 um, 4:1
     - 3,054.24 x 1,527.12 um, 2:1
   * - ``dec_*`` pins
     - south edge, Metal4, west to east
     - east edge, Metal3, the same order from south to north
   * - ``uci_*`` pins
     - east edge, Metal3
     - north edge, Metal4, at the west end
   * - south edge
     - ``dec_*``
     - no pin
   * - ``dec_*`` budgets, in and out
     - 3.5 ns
     - 3.5 ns
   * - mean ``core_clk`` arrival at the registers, slow / typ / fast
     - 2.086 / 1.342 / 0.920 ns (run r17)
     - 2.022 / 1.269 / 0.853 ns (1.938 / 1.218 / 0.817 ns in release 1.4)
   * - mean ``fab_clk`` arrival at the registers, slow / typ / fast
     - 1.300 / 0.818 / 0.546 ns (run r17)
     - 1.377 / 0.877 / 0.590 ns (1.189 / 0.770 / 0.530 ns in release 1.4)
   * - scan chains whose ``scan_in`` is launched on the falling edge
     - 2 to 5 (run r17)
     - 0 to 6
   * - TopMetal2 straps
     - 15 ``VSS`` and 14 ``VDD``, 4.29 mm long
     - 20 of each, 3.03 mm long
   * - spare clusters
     - ``hrdata``, ``w0`` to ``w9``, ``u1`` to ``u6``, ``l1`` to ``l6``, ``e1`` to ``e10``;
       two spares used by the ID change
     - ``hrdata``, ``r00`` to ``r31``; none used

The arrivals of revision C are those of its views (run r25). Revision C's function, registers
and ID are release 1.3's, so software sees no difference from revision A. The ID register
reads 0x5244_4D02, whose low byte 0x02 is the revision of the block's function, as in both
revisions of release 1.3, and revision C cannot be told from revision A by any register
(Crossfield-RDM interface, section Registers).

Views
-----

``make views-revC`` builds revision C's views into ``build/views/revC``, the same set as for
the other revisions (section What the top level receives): the GDS, the abstract, the netlist,
the timing models at the slow, typical and fast corners in functional mode and at the slow and
fast corners in scan shift, the parasitics at the three corners, the constraints of both modes
and the pin order table ``pins_revC.csv``. Their decoder port budget is 3.5 ns.
``make check-views-revC`` reads them back. In run r25 every read-back item passed, and the
GDS held the abstract's outline and all 362 pins in 400 labelled shapes. ``make
check-lef-pins-revC`` compares the abstract's pins, name, layer and rectangle, with the table
of release 1.4's abstract (``doc/pins_revC_lef.csv``), and ``make signoff`` runs it: in run r25
all 362 pins and 400 shapes were equal, and a copy with one pin moved by a track failed.

What release 1.5 changes at the top level
-----------------------------------------

Release 1.5's revision C replaces release 1.4's in place. The abstract's pins are the same, pin
for pin and shape for shape (``make check-lef-pins-revC``), and so are the outline, the pin
order table, the power straps and the SRAM placement. What changes is inside the views:

- The timing models put the mean register arrival 0.06 to 0.19 ns later (table above), and
  every port budget still holds with the read-back's slacks below.
- The block draws 18.52 mW at the sustained workload at the typical corner, 5.83 mW of it in the
  clock tree, against 33.95 mW in release 1.4 (sign-off's figure, run r25). Over one subframe at
  the field's symbol spacing it draws 8.35 mW against 23.06 mW (``make field-power``, the
  project's own figure). The timing models carry no power: a top level takes these figures.
- The static drop inside the block is 0.078% instead of 0.119%.
- The layout has 297 clock gates instead of 149: the RTL's 130, 135 that synthesis inferred, and
  the copies of wide gates. All are ``sg13g2_slgcp_1`` with their test enable on ``scan_en``, so
  scan shift still clocks every register, and the eight chains and their edges are unchanged.

Pins
----

The pin order table is written and compared as for revisions A and B (section Pin order).
Pins are 0.2 um wide and 0.72 um deep, on Metal4 on the north edge and on Metal3 on the east
and west edges. The south edge carries no signal pin.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layer
     - position (um)
   * - ``uci_*``
     - 28
     - north
     - Metal4
     - 262.56 to 300.00
   * - ``core_rst_n``, ``core_clk``
     - 2
     - north
     - Metal4
     - 1,100.64 and 1,129.44
   * - ``llr_*``
     - 30
     - north
     - Metal4
     - 2,755.68 to 2,783.52
   * - ``dec_*``
     - 193
     - east
     - Metal3
     - 131.46 to 454.02
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 17
     - west
     - Metal3
     - 51.66 to 486.78
   * - ``test_mode``, ``fab_clk``, ``fab_rst_n``
     - 3
     - west
     - Metal3
     - 489.30 to 490.98
   * - ``h*``, ``irq``
     - 87
     - west
     - Metal3
     - 532.14 to 1,410.78

The ``dec_*`` pins keep revision A's order, which ran from west to east along the south edge
and now runs from south to north, ``dec_release`` first at y = 131.46 um and ``dec_rd_addr[0]``
last at 454.02 um. They are 1.68 um apart, four Metal3 tracks.

Clocks and port budgets
-----------------------

``core_clk`` enters on the north edge at x = 1,129.44 um, in the 40 um gap between
``u_store0`` and ``u_store1``, and ``fab_clk`` on the west edge at y = 490.14 um. The project's
clock check on the final layout measured, over every register and SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - clock
     - latest arrival, slow
     - skew, slow
     - latest arrival, fast
     - skew, fast
   * - ``core_clk`` (9,774 sinks)
     - 2.347 ns
     - 0.281 ns
     - 1.184 ns
     - 0.267 ns
   * - ``fab_clk`` (815 sinks)
     - 1.562 ns
     - 0.195 ns
     - 0.712 ns
     - 0.078 ns

That is 0.20 ns earlier than revision A's 2.549 ns at the slow corner, with about half its skew
(0.528 ns, run r19), and inside the neighbours' 2.7 ns. Release 1.4's revision C read 2.246 ns;
the SRAM wrappers' new launch gates put a gate level in front of their launch registers. The budgets are revision A's and are
locked: 3.5 ns each way on ``dec_*``, 3.5 ns in and 3.9 ns out on ``llr_*``, 3.9 ns each way on
``uci_*`` and 4.5 ns each way on ``h*`` and ``irq``. Revision B's 4.3 ns on the decoder port
does not apply. The budgets count from the mean register arrival in the model's library comment,
as for revision A (section Port budgets), so at the slow corner ``dec_rd_addr`` must reach its
pin by 2.022 + 3.5 = 5.522 ns after the edge at the block's ``core_clk`` pin. The resets keep
revision A's rules (section Resets).

The read-back of the views times every budgeted port with the abstract and the timing models.
Its worst slacks are estimates (views of run r25, revision A's of run r17 in brackets):

.. list-table::
   :header-rows: 1

   * - interface
     - setup, slow, in / out (ns)
     - hold, fast, in / out (ns)
   * - ``llr_*``
     - 3.043 / 3.009 (2.970 / 3.068)
     - 0.032 / 0.451 (0.273 / 0.459)
   * - ``uci_*``
     - 1.906 / 2.348 (1.445 / 3.281)
     - 0.253 / 0.449 (0.167 / 0.275)
   * - ``dec_*``
     - 2.749 / 2.282 (2.988 / 1.714)
     - 0.169 / 0.301 (0.193 / 0.309)
   * - ``h*``, ``irq``
     - 0.913 / 3.307 (0.800 / 3.488)
     - 0.146 / 0.167 (0.051 / 0.154)
   * - ``scan_in[*]`` / ``scan_out[*]``, shift mode
     - 18.011 / 17.618 (17.943 / 16.905)
     - 0.126 / 0.459 (0.071 / 0.397)

Every budget is met at every corner, with at least 0.913 ns of setup, on the AHB inputs, and
0.032 ns of hold, on the LLR inputs at the fast corner (views of the final layout after the
setup round, from the record run of run r25). The LLR inputs' hold fell from release 1.4's
0.185 ns with the new placement, and it holds at the budget's minimum input delay of 0 ns.

In scan shift the first register of chains 0 to 6 is one of the SRAMs' falling-edge launch
registers, so the top launches ``scan_in[0]`` to ``scan_in[6]`` from the falling edge of
``core_clk``, where revision A has this on chains 2 to 5 alone. ``rdm_shift.sdc`` gives each
port its clock and edge. Chain 7 shifts on ``fab_clk``.

Power pins
----------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 4 um wide, from x = 10.08 to 3,044.16 um,
alternating every 37.8 um as in revision A. There are 20 of each, the lowest a ``VSS`` strap
at y = 26.34 um and the highest a ``VDD`` strap at 1,500.54 um. Under them lie TopMetal1 straps
of 4 um at 75.6 um, Metal5 straps of 2 um at 45.36 um and the Metal1 rails. The rules for
joining them are revision A's (section Power pins and straps): the top feeds the straps along
their length, and no top-level TopMetal2 line on the block is wider than 5 um. Sign-off
measured a static drop of 0.078% (0.94 mV) inside revision C, with every TopMetal2 pin shape
as an ideal source (run r25; 0.119% in release 1.4), which leaves the top level 2.92% of the 3%
per rail.

Spare cells
-----------

Revision C carries release 1.3's spares in the same sets and numbers, 742 spares and 674 tie
cells in 33 clusters, with the same naming and tie rules (section Spare cells for metal fixes).
They are placed with the design rather than added afterwards. The read-multiplexer cluster
``hrdata`` sits at the median place of the ``u_ahb_regs.hrdata`` registers, and the 32 general
clusters ``r00`` to ``r31`` at the centres of the registers grouped by placement. The farthest
register lies 203.2 um from its nearest general cluster (``u_bank_q0.rdata[13]`` from
``r26``), against the bound of 260 um. No spare is used, because the ID change is part of the
netlist: ``hrdata`` holds the full set of 38, among them two ``and2_1`` and one ``nand2b_1``.
``make spares-table-revc`` prints the table below with the count of every kind, and
``make check-spares-revc`` counts the spares used and left.

========== ====== ====== ==================== ================ ======
region     x (um) y (um) module nearby        set              spares
========== ====== ====== ==================== ================ ======
``hrdata`` 778    1,016  ``u_ahb_regs``       read multiplexer 38
``r00``    22     997    ``u_ahb_regs``       general          22
``r01``    41     503    ``u_link_reset_fab`` general          22
``r02``    349    1,173  ``u_uci_out``        general          22
``r03``    473    367    ``u_bank_s1``        general          22
``r04``    544    843    ``u_descrambler``    general          22
``r05``    587    1,000  ``u_ctrl``           general          22
``r06``    678    1,206  ``u_ctrl``           general          22
``r07``    742    336    ``u_bank_s0``        general          22
``r08``    852    865    ``u_cfg_sync``       general          22
``r09``    958    1,159  ``u_ahb_regs``       general          22
``r10``    998    366    ``u_lane_xbar``      general          22
``r11``    1,088  800    ``u_ctrl``           general          22
``r12``    1,164  969    ``u_ahb_regs``       general          22
``r13``    1,229  367    ``u_lane_xbar``      general          22
``r14``    1,253  1,204  ``u_ctrl``           general          22
``r15``    1,417  912    ``u_ctrl``           general          22
``r16``    1,425  358    ``u_lane_xbar``      general          22
``r17``    1,569  1,175  ``u_descrambler``    general          22
``r18``    1,652  351    ``u_lane_xbar``      general          22
``r19``    1,840  1,018  ``u_row_reader``     general          22
``r20``    1,843  1,224  ``u_store``          general          22
``r21``    1,858  386    ``u_dec_port``       general          22
``r22``    1,982  339    ``u_lane_xbar``      general          22
``r23``    2,113  972    ``u_row_reader``     general          22
``r24``    2,144  776    ``u_bit_collect``    general          22
``r25``    2,152  1,215  ``u_row_reader``     general          22
``r26``    2,293  361    ``u_lane_xbar``      general          22
``r27``    2,398  1,032  ``u_bit_collect``    general          22
``r28``    2,438  834    ``u_bit_collect``    general          22
``r29``    2,511  1,291  ``u_store2``         general          22
``r30``    2,529  367    ``u_lane_xbar``      general          22
``r31``    2,665  337    ``u_lane_xbar``      general          22
========== ====== ====== ==================== ================ ======

Clusters ``r00`` and ``r01`` stand by the west edge on 9 and 6 registers, and ``r29`` by
``u_store2`` on 85. The other general clusters each serve 114 to 637 registers.

The models' clock reference
---------------------------

The mean ``core_clk`` arrival that the timing models give, 1.938 ns at the slow corner, is
0.18 ns below the 2.117 ns that sign-off measured on the same layout (run r22). The models are
written from constraints without the ports' driving cell (section Limits of the views), so the
clock's arrival starts at an ideal edge on the ``core_clk`` pin, while sign-off drives the pin
through an ``sg13g2_buf_4``. Timed on the same final layout and the models' own slow-corner
SPEF, the mean reads 2.160 ns with the driving cell and 1.938 ns without it; in revision C the
port drives 530 um of trunk wire down the store gap to the entry buffer, so the driving cell
weighs more than in revision A. At the top level the real clock driver takes its place, so the
models' reference is the one that the budgets count from.

Revision C1
===========

Release 1.6's revision C1 is release 1.5's revision C with a register change put in by metal
alone (specification, Release 1.6). It replaces revision C in a top level that wants the new
status bit, and nothing else changes for a top that does not: the abstract's pins are release
1.4's pin for pin and shape for shape (``make check-lef-pins-revC1`` passed, 362 pins and 400
shapes), and the outline, the pin order table, the power straps, the SRAM placement and the
clock tree's cells are revision C's.

What software sees
------------------

.. list-table::
   :header-rows: 1

   * - register
     - revisions A, B and C
     - revision C1
   * - ``ID`` (0x000)
     - 0x5244_4D02
     - 0x5244_4D03
   * - ``IRQ_STATUS`` (0x010) bit 8
     - reads 0
     - ``DONE_LOST``: a ``DONE`` arrived while ``DONE`` was set; write 1 to clear
   * - ``IRQ_ENABLE`` (0x014) bit 8
     - reads 0, ignores writes
     - enables ``DONE_LOST`` into ``irq``

Software that reads revision 0x03 can clear ``DONE`` and then check ``DONE_LOST``: if it is set,
at least one subframe's ``DONE`` came while the one before was still unserviced. A fabric reset
clears both bits and a core reset leaves them (interface, Status bits and Resets).

Masks
-----

The change redraws Metal1, Via1, Metal2, Via2 and Metal3. The base layers and every layer from
Via3 up are revision C's, which sign-off's frozen check compares (run r29). The spares used are
15 of the ``hrdata`` cluster's 38; the other 32 clusters are untouched.

Timing at the ports
-------------------

``hrdata`` and ``irq`` leave registers, so their arrivals stay. The AHB inputs that feed the
changed read and status logic need more setup before ``fab_clk``. Worst setup arc of each input
in the slow timing model (``make revc1-input-arcs``, both models built from this commit's
layouts):

.. list-table::
   :header-rows: 1

   * - input
     - revision C (ns)
     - revision C1 (ns)
     - change (ns)
   * - ``haddr``
     - 3.407
     - 3.600
     - +0.193
   * - ``htrans``
     - 2.658
     - 3.338
     - +0.680
   * - ``hsel``
     - 2.667
     - 3.346
     - +0.680
   * - ``hready``
     - 2.660
     - 3.340
     - +0.680
   * - ``hwrite``
     - 2.390
     - 3.055
     - +0.666
   * - ``hwdata[0]``
     - 2.148
     - 2.174
     - +0.026
   * - ``hwdata[8]``
     - 1.209
     - 1.479
     - +0.269

The 4.5 ns AHB input budget still holds: the read-back gives 0.746 ns of setup slack at the slow
corner (1.111 ns in revision C) and 0.145 ns of hold slack at the fast corner (0.185 ns). The
other interfaces' figures are revision C's within 0.03 ns.

Power
-----

Sign-off's power of C1 is in the README's results table (run r29). Sign-off prices each SRAM
access from the duties of the macro's enables taken as independent, 4.84 mW for the nine macros
of revision C. The accesses that the workload makes, counted on each revision's RTL copy with
the locked testbench over sign-off's workload and priced at the SRAM Liberty's read and write
energies (68.9 and 80.0 pJ), come to 14.67 mW in both C and C1. With that figure in place of
sign-off's macro part, revision C draws 28.36 mW at the workload at the typical corner against
sign-off's 18.52 mW (``make power-handoff``, run r27), and C1 28.37 mW against sign-off's
18.54 mW (run r29). These are
the project's own estimates, not sign-off results, and they leave out the SRAMs' pin energy
outside the clock arcs, so they are low by that amount. A top level should budget from them.
Release 1.6 did not estimate revisions A and B, because no sign-off output of theirs could be
read. Section Replacing revision B with revision D gives revision B's estimate.

Replacing revision B with revision D
====================================

Revision D is revision C1's function, the power recovery and ``DONE_LOST`` included, with
release 1.9's two mends (the AHB slave works from the first ``fab_clk`` edge after a fabric
reset, and the ACK/RI pass reads during the data pass) and release 1.10's data pass from symbol
11, built anew in revision B's outline so that it can take revision B's place (Crossfield-RDM
specification, sections Revision D, Release 1.9 and Release 1.10). A top level that carries revision B reads revision D's views instead and moves no
wire, but must release ``fab_rst_n`` on a ``fab_clk`` edge (section Resets). Software sees a new
ID and a new status bit, the timing models have new arcs, and the block draws less power. The mean clock arrivals, to which the top's tree and its neighbours were balanced, stay within
44 ps of revision B's (section Clock arrivals and insertion delay).

Floorplan and pins
------------------

The floorplan does not change. Revision D has revision B's die of 4,314.24 x 1,096.20 um, every
signal pin at revision B's layer and rectangle, revision B's pin order, and the supply straps
(15 ``VSS`` and 14 ``VDD`` on TopMetal2) at revision B's rectangles. ``make check-lef-pins-revd``
compares D's abstract pin by pin and strap by strap with the table of revision B's abstract,
``doc/pins_revB_lef.csv``. In run r31 all 362 pins and 389 shapes were equal, and the comparison
failed on a copy with one pin moved by a routing track and on one with a strap moved by a
TopMetal2 pitch. Sign-off rebuilds D's pin order table and compares it with revision B's
committed ``doc/pins_revB.csv``. The top joins the straps and fills over the block by the rules
of sections Power pins and straps and Metal fill and density. The density table of that section
was not measured on revision D.

Inside the outline the layout is new. The SRAM array stands where revisions A and B have it, but
the placement, the clock tree and the routing are revision D's own, so every mask differs from
revision B's. The decoder port's 180 output registers now stand beside its window on the south
edge, from x = 3,385 um, where revision B left them about 1.8 mm further west. Its input
registers are still the request registers in front of the banks.

What software sees
------------------

Revision D reads as revision C1 does (Crossfield-RDM interface, sections Registers and Status
bits).

.. list-table::
   :header-rows: 1

   * - register
     - revision B
     - revision D
   * - ``ID`` (0x000)
     - 0x5244_4D02
     - 0x5244_4D03
   * - ``IRQ_STATUS`` (0x010) bit 8
     - reads 0
     - ``DONE_LOST``: a ``DONE`` arrived while ``DONE`` was set; write 1 to clear
   * - ``IRQ_ENABLE`` (0x014) bit 8
     - reads 0, ignores writes
     - enables ``DONE_LOST`` into ``irq``

Every other register and port behaves as in revision B, because the power recovery only changes
when registers inside the block load (Crossfield-RDM specification, section Power recovery).
Software written for revision B runs on revision D with two cautions. A check of the ID must
accept revision 0x03. Software that writes ones above bit 7 of ``IRQ_ENABLE`` now enables
``DONE_LOST``, so ``irq`` is raised when a ``DONE`` comes while the one before is still set, and
stays high until bit 8 is cleared. A fabric reset clears both bits and a core reset leaves them.

After a fabric reset revision D takes a transfer at the first ``fab_clk`` edge after the release,
where revision B answered the first two with OKAY and no effect. With the symbols back to back
revision D sends the ACK/RI vectors while the data pass runs, and starts the data pass as symbol
11 arrives, so a subframe with a full ACK vector is collected within 2,600 cycles where revision
B took up to 3,622; the beats and their order at the ACK/RI port are unchanged. ``LATE_RELEASE``
is still decided at the last beat, but a release between the end of symbol 10 and the last beat
now also holds collection back for the clear.

Revision D takes the users in the order their blocks of symbol 11 arrive, and adds up a small
block that is repeated several times in a scratch region of stream 0 above the subframe's words
before it writes the block's buffer. When the streams are nearly full, words that no user holds
yet are kept for that region, and the users whose words start there are read after the blocks
that use it. The region is cleared again before ``dec_ready`` rises, so the decoder reads the
same words as from revision B, and every word that revision B leaves at zero is zero. Subframes
of small repeated blocks that took revision B up to 4,057 cycles now meet the 2,600-cycle bound
in every case that was run; no proof covers every legal mix and order of users
(Crossfield-RDM specification, Known limits).

Clock arrivals and insertion delay
----------------------------------

``make views-revD`` builds revision D's views into ``build/views/revD``, the same set as for the
other revisions (section What the top level receives), with a decoder port budget of 4.3 ns. The
port budgets count from the mean register clock arrival in each timing model's library comment
(section Port budgets). The setup round chooses revision D's clock roots so that these means
stay at revision B's:

.. list-table::
   :header-rows: 1

   * - mean arrival at the registers
     - revision B (ns)
     - revision D (ns)
     - change (ns)
   * - ``core_clk``, slow / typ / fast
     - 2.092 / 1.346 / 0.923
     - 2.098 / 1.342 / 0.917
     - +0.006 / -0.004 / -0.006
   * - ``fab_clk``, slow / typ / fast
     - 1.300 / 0.818 / 0.546
     - 1.344 / 0.849 / 0.571
     - +0.044 / +0.031 / +0.025

Revision B's figures come from its views rebuilt from its hashed layout, and revision D's from
the views of its final layout (both run r45). Revision B's views of run r17 read within 2 ps of
these. At the slow corner, for example, ``dec_rd_addr`` must now reach its pin by
2.098 + 4.3 = 6.398 ns after the edge at the block's ``core_clk`` pin, 6 ps later than with
revision B.

The insertion delay is the latest ``core_clk`` arrival at a register or SRAM clock pin, with
sign-off's driving cells on the ports. The project's clock check (``make check-clock-tree``)
extracts the layout afresh at each corner's own capacitance, 1.12 times the nominal at slow and
0.88 times at fast, as the flow's extraction and sign-off do. Until release 1.9 it extracted at
the nominal capacitance, which read release 1.8's revision D 0.095 ns low at slow (2.391 against
2.486 ns); revision B's figures below come from that older check and are low by about as much:

.. list-table::
   :header-rows: 1

   * - latest arrival / skew
     - revision B, clock check at the nominal capacitance (run r19)
     - revision D, clock check at the corner's capacitance (run r45)
   * - slow corner
     - 2.551 / 0.510 ns
     - 2.512 / 0.420 ns
   * - fast corner
     - 1.333 / 0.369 ns
     - 1.093 / 0.158 ns

Revision D stays inside the neighbours' 2.7 ns and the skew limit of 0.6 ns. Its insertion delay
is 62 ps over the project's 2.45 ns aim, and its skew is at the 0.42 ns aim.

Port budgets
------------

The budgets are revision B's: 4.3 ns each way on ``dec_*``, and the block's own on the other
ports (section Port budgets). Sign-off times them on revision D's flat layout with revision B's
budgets, and ``make check-views-revD`` reads D's views back and times every budgeted port with
the abstract and the timing models. In run r45 every port path met its budget in sign-off's
timing, within the block's worst setup of +0.736 ns at 115 MHz, and the read-back of the views
passed (``make check-views-revD``).

Port arcs
---------

The table gives the worst arcs of each interface in the functional timing models, revision B
beside revision D, as ``make port-arcs-revd`` prints them from the views of run r45. Each table
of a model is read at 0.1 ns of transition on the clock and data pins and at the block
constraints' 0.020 pF on an output. A setup or hold figure is the constraint against the edge at
the block's clock pin, and an output figure is the delay from that edge, the clock tree included.
Setup, hold and the latest output are the largest figure of the interface's pins, and the
earliest output is the smallest.

.. list-table::
   :header-rows: 1

   * - arc
     - B, slow (ns)
     - D, slow (ns)
     - change
     - B, fast (ns)
     - D, fast (ns)
     - change
   * - ``llr_*`` inputs, setup
     - -0.007
     - -0.040
     - -0.033
     - -0.077
     - -0.135
     - -0.058
   * - ``llr_*`` inputs, hold
     - 1.178
     - 1.413
     - +0.235
     - 0.565
     - 0.676
     - +0.111
   * - ``llr_tready``, latest
     - 3.459
     - 4.187
     - +0.728
     - 1.452
     - 1.654
     - +0.202
   * - ``llr_tready``, earliest
     - 3.361
     - 3.975
     - +0.614
     - 1.418
     - 1.583
     - +0.165
   * - ``uci_tready``, setup
     - 1.071
     - 0.593
     - -0.478
     - 0.338
     - 0.108
     - -0.230
   * - ``uci_tready``, hold
     - 1.622
     - 1.309
     - -0.313
     - 0.689
     - 0.655
     - -0.034
   * - ``uci_*`` outputs, latest
     - 3.250
     - 3.219
     - -0.031
     - 1.338
     - 1.369
     - +0.031
   * - ``uci_*`` outputs, earliest
     - 2.994
     - 2.920
     - -0.074
     - 1.235
     - 1.273
     - +0.038
   * - ``dec_*`` inputs, setup
     - 0.421
     - 0.236
     - -0.185
     - 0.050
     - -0.064
     - -0.114
   * - ``dec_*`` inputs, hold
     - 1.163
     - 1.328
     - +0.165
     - 0.505
     - 0.629
     - +0.124
   * - ``dec_*`` outputs, latest
     - 4.886
     - 3.795
     - -1.091
     - 2.114
     - 1.534
     - -0.580
   * - ``dec_*`` outputs, earliest
     - 3.130
     - 2.709
     - -0.421
     - 1.444
     - 1.195
     - -0.249
   * - ``h*`` inputs, setup
     - 3.109
     - 3.004
     - -0.105
     - 1.173
     - 1.079
     - -0.094
   * - ``h*`` inputs, hold
     - 1.045
     - 1.020
     - -0.025
     - 0.434
     - 0.445
     - +0.011
   * - ``hrdata``, ``hreadyout``, ``irq``, latest
     - 2.995
     - 3.075
     - +0.080
     - 1.162
     - 1.184
     - +0.022
   * - ``hrdata``, ``hreadyout``, ``irq``, earliest
     - 1.805
     - 2.014
     - +0.209
     - 0.765
     - 0.859
     - +0.094
   * - ``core_rst_n``, ``fab_rst_n``, recovery to ``core_clk``
     - -0.552
     - -0.105
     - +0.447
     - -0.171
     - -0.021
     - +0.150
   * - ``core_rst_n``, ``fab_rst_n``, recovery to ``fab_clk``
     - 0.344
     - 1.889
     - +1.545
     - 0.199
     - 0.722
     - +0.523
   * - ``fab_rst_n``, removal to ``core_clk``
     - none
     - 0.582
     - new
     - none
     - 0.272
     - new
   * - ``fab_rst_n``, removal to ``fab_clk``
     - none
     - 0.319
     - new
     - none
     - 0.164
     - new

Most arcs move in the top's favour. The decoder port's outputs leave up to 1.09 ns sooner,
because their registers sit beside the window, and the AHB inputs need 0.11 ns less setup (0.09
ns at the fast corner). The
ports without an arc are revision B's (section Limits of the views). These changes need the
top's attention:

* The decoder port's earliest outputs come 0.42 ns sooner at the slow corner and 0.25 ns sooner
  at the fast one, and those of ``uci_*`` 0.07 ns sooner at the slow corner. The hold paths
  from these pins into the turbo decoder and the control decoder, repaired for revision B, must
  be timed again.
* The ``llr_*`` inputs must be held 0.24 ns longer at the slow corner (0.11 ns at the fast one),
  and ``llr_tready`` leaves up to 0.73 ns later at the slow corner (0.20 ns at the fast one),
  since revision D's timing ECO sizes down the cells of paths with slack to spare. The ``dec_*``
  inputs must be held 0.17 ns longer at the slow corner and 0.12 ns at the fast one. All stay
  inside the block's budgets, which count from the mean clock arrival.
* ``fab_rst_n`` now has recovery and removal arcs to ``fab_clk``, since the AHB slave takes it
  as a ``fab_clk`` input: it must reach the pin 1.89 ns before the next edge at the slow corner
  and stay until 0.32 ns after the edge. The arcs to ``core_clk`` come from its way into the
  core's link reset synchronizer, which the block bounds by one period without a removal check;
  the timing model cannot carry that exception (section Limits of the views), so a top level
  takes ``fab_rst_n`` into ``core_clk`` as asynchronous, as the block does.
* In scan shift chain 1 begins on a rising-edge register, so the top launches ``scan_in[1]``
  from the rising edge of ``core_clk``. Chains 2 to 5 begin on falling-edge launch registers,
  against 1 to 5 in revision B. ``rdm_shift.sdc`` gives every scan port its edge.

Power
-----

Sign-off prices each SRAM access from the duties of the macro's enables taken as independent,
which comes out far below the accesses that the workload makes (section Revision C1, Power). So
the table gives both revisions on both bases: sign-off's figure, and the same figure with its
SRAM part replaced by the accesses counted on the revision's own RTL copy with the locked
testbench over sign-off's workload, priced at the SRAM Liberty's read and write energies (68.9
and 80.0 pJ). Every figure is at the sustained workload at the typical corner.
``scripts/power_handoff.py`` writes the table from each revision's sign-off output and counts.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off (mW)
     - of it the SRAMs (mW)
     - SRAMs counted (mW)
     - with the SRAMs counted (mW)
   * - B, power-only sign-off run on its rebuilt layout, ID copy (run r31)
     - 34.026
     - 5.372
     - 14.674
     - 43.328
   * - D, sign-off on its final layout (run r45), accesses counted on release 1.10's copy (run r39)
     - 19.130
     - 4.803
     - 14.617
     - 28.944
   * - saving of D against B
     - 14.896 (43.8%)
     -
     -
     - 14.384 (33.2%)

Revision B's sign-off figure of 34.026 mW agrees with the 34.0 mW that release 1.3 recorded
(run r19). Revision D draws 19.130 mW on sign-off's basis, within the specification's 20.4 mW,
and 28.944 mW with its SRAM accesses counted. Its accesses were counted on release 1.10's copy
over sign-off's window, the sustained workload up to ``FIGURE workload_end_ns``, and not again on
later copies; until release 1.9 they were the C1 copy's, which no longer agree with revision D's
enable duties once its collection starts with symbol 11. The counted figures are the project's own
estimates, not sign-off results. They leave out the SRAMs' pin energy outside the clock arcs, so
they are low by that amount. A top level should budget from them.

Running revision D at 122.88 MHz
================================

Revision D is built for ``core_clk`` at 8.138 ns (122.88 MHz) as well as at 8.695 ns (115 MHz),
from one GDS (Crossfield-RDM specification, section Revision D at 122.88 MHz), and is signed off
at both (run r45, README). ``fab_clk`` stays at 100 MHz and scan shift at 25 MHz.

What the top level changes
--------------------------

Nothing in the floorplan, pins, straps, views or mean clock arrivals: one layout of revision D
(run r45's, final DEF sha256 fb93981f...) serves both grades, and its abstract, netlist,
parasitics and timing models serve both, since a timing model's arcs do not depend on the
period. The top's own constraints take ``core_clk`` at 8.138 ns and keep every
port budget in nanoseconds. ``make views-revD-fast`` writes the block's functional constraints
resolved on its layout at the grade (``build/views/revD_fast/rdm_func.sdc``): the same budgets
as revision D's at 115 MHz, with the core reset's bound and the crossing bounds at 8.138 ns and
the scan ports' half-period budgets at 4.069 ns (in functional mode those ports are held or
unused).

Slack by interface
------------------

Worst setup slack at the slow corner inside the block, by interface, against the budgets of
section Port budgets (4.3 ns on ``dec_*``), on the project's extraction in the router (``make
revd-grade-timing`` on run r45's final layout). Hold does not depend on the period and is the
same at both clocks.

.. list-table::
   :header-rows: 1

   * - interface
     - setup at 115 MHz (ns)
     - setup at 122.88 MHz (ns)
     - hold (ns)
   * - LLR stream inputs / ``llr_tready``
     - +2.685 / +2.424
     - +2.128 / +1.867
     - +0.179 / +0.531
   * - ``uci_tready`` / ACK/RI stream outputs
     - +1.694 / +3.410
     - +1.137 / +2.853
     - +0.188 / +0.251
   * - decoder port inputs / outputs
     - +1.603 / +2.368
     - +1.046 / +1.810
     - +0.205 / +0.180
   * - AHB inputs / outputs and ``irq``
     - +0.736 / +3.431
     - +0.736 / +3.431
     - +0.072 / +0.189
   * - ``core_rst_n`` (recovery) / ``fab_rst_n`` (recovery, removal)
     - +2.345 / +2.795
     - +1.788 / +2.795
     - none (no removal check) / +0.362

Sign-off's own worst figures at the grade are in run r45.

Times at both clocks
--------------------

The decoder port's latency and the collection bounds are in cycles and stay so; in time they
shorten with the period:

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - at 115 MHz
     - at 122.88 MHz
   * - read data after the read's edge (``dec_rd_sys`` and the parity streams)
     - 3
     - 26.09 ns
     - 24.41 ns
   * - clear of the banks after ``dec_release`` or a core reset
     - 512
     - 4.452 us
     - 4.167 us
   * - collection of a 14,400-LLR subframe at 8 lanes after its last beat
     - 2,600
     - 22.61 us
     - 21.16 us
   * - longest collection, one symbol period
     - 8,200
     - 71.30 us
     - 66.73 us

The LTE symbol period of 71.4 us is 8,214 cycles at 115 MHz and 8,777 at 122.88 MHz. The
testbench spaces its symbols 8,214 cycles apart at either clock, so at the grade it is harder
than the air interface. At the grade the workload run collected its subframes within 2,324
cycles (bar 2,600), the longest collection took 5,983 cycles (bar 8,200) and a burst of ACK/RI
vectors 2,766 cycles (bar 8,200), the same cycle counts as at 115 MHz (run r45).

The reset release
-----------------

``core_rst_n`` may be released up to 4.35 ns after ``core_clk``'s edge at the block's pin at
either grade (the constraints take 4.3475 ns, half the 115 MHz period); its bound from the pin
is one period, 8.138 ns at the grade, outside delay included. ``fab_rst_n`` keeps 5.0 ns and
the release on a ``fab_clk`` edge (section Resets).

Synchronizers
-------------

Each crossing's two-register synchronizer gives its first stage 7.091 ns to settle into
``core_clk`` at 115 MHz and 6.534 ns at 122.88 MHz (0.557 ns less), and 8.494 ns into
``fab_clk`` at either grade: the worst setup slack from a first stage to its second at the slow
corner plus the clock's setup uncertainty (``make revd-grade-timing`` on run r45's final layout). The handshakes' data bounds are the shorter
period, 8.138 ns at the grade.

Power
-----

Power at the sustained workload at the typical corner, on sign-off's basis (run r45, both
configurations) and with the SRAM accesses counted on release 1.10's copy of revision D with the
locked testbench over the same workload (section Replacing revision B with revision D, Power;
run r39). At the grade the workload takes 461.5 us instead of 493.0 us, so the same
accesses cost more per second. ``make power-handoff`` with ``HANDOFF_REVD_FAST_SIGNOFF`` writes the row of the
grade, whose accesses are counted at 8.138 ns.

.. list-table::
   :header-rows: 1

   * - revision D
     - sign-off (mW)
     - of it the SRAMs (mW)
     - SRAMs counted (mW)
     - with the SRAMs counted (mW)
   * - at 115 MHz (bar 20.4 mW)
     - 19.130
     - 4.803
     - 14.617
     - 28.944
   * - at 122.88 MHz (bar 21.7 mW)
     - 20.374
     - 5.131
     - 15.618
     - 30.861

The grade draws 1.24 mW (6.5%) more on sign-off's basis, less than the clock ratio's 6.9%
because ``fab_clk``'s part does not scale, and 1.92 mW more with the SRAM accesses counted. The
counted figures are the project's own estimates, not sign-off results, as for revision D at 115
MHz; a top level should budget from them.

Later changes
-------------

One GDS serves both grades, so every later change to revision D is judged at 8.138 ns: every
trial, go or no-go figure and setup aim on a ``core_clk`` path. A path at the project's +0.6 ns
aim at 115 MHz keeps only +0.043 ns at the grade. Release 1.14's layout keeps +0.238 ns on the
rest of ``core_clk`` at the grade, so a change in that cone must win its margin back in the
change.

Limits of the views
===================

* Shift models are written at the slow and fast corners only, where the specification puts
  its setup and hold targets. There is no typical shift model.
* The model writer leaves out path exceptions that name an end (``-to``, ``-through``). The
  crossings between the clocks end inside the block, so no port arc depends on them, but in
  revision D ``fab_rst_n``'s one-period bound into ``u_link_reset_core``, without a removal check,
  is such an exception: its model carries plain recovery and removal arcs of ``fab_rst_n`` to
  ``core_clk`` instead, which a top level that takes the two clocks as asynchronous never times.
* ``hresp`` is constant and has no arc. The unread AHB inputs (``haddr[1:0]``, ``htrans[0]``,
  ``hsize``, ``hwdata[31:23]``) have no arcs either, and the read-back skips them.
* The read-back does not time the resets, ``test_mode``, ``scan_en`` and the scan ports in
  functional mode. In each mode it only checks that the ports which that mode holds constant
  have no arc in the model.
* The GDS is checked against the abstract's outline, pins and labels only. Its DRC and LVS are
  sign-off's, and passed on both revisions, the kit's extra DRC rules included (run r17).
* The three SPEF files come from one extraction with the capacitance scaled by corner. The
  wires' resistance is the same at every corner, so its rise with temperature at the slow corner
  is not modelled, as in sign-off.
* Both revisions' views come from one clean checkout's ``make views``. If a database changes,
  sign-off's rebuilt check finds a stale pin order table.
