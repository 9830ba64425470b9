r19: spare cells, and the ID register's revision as a metal-only ECO
====================================================================

The review of release 1.2 found that the ID register read 0x5244_4D01 in every release, so
software could not tell whether the block needs symbol 11 a symbol period after symbol 10 with
full ACK and RI vectors (review finding R42). The fix in the RTL is one byte, the ID's low byte
(the revision of the block's function) becoming 0x02. Release 1.3 puts it into release 1.2's
revision A in metal alone, which first needs spare cells in the layout, and a reading of that
plan gave findings R43 to R47. This record covers the spares stage, the ID change with its
timing trial, revision B rebuilt on the result, and the sign-off run of the three layouts.

Spare cells
-----------

``make spares`` placed the plan of the specification's section Spare cells on release 1.2's
revision A. A first plan of 32 regions left the registers beside the west pins up to 490 um
from a cluster (``hrdata[31]``, measured on the final layout without ``w0``), against the bound
of 260 um, so region ``w0`` was added beside them. The stage's own lines, and the splice of the tie nets' wiring into the DEF:

.. code-block:: text

   spares: 19419 fillers taken out of 33 windows
   spares: 742 spare cells and 674 tie cells
   spares: region hrdata at 597.1 563.2 um, farthest cell 73.5 um
   held route: 45485 nets held as 918052 special shapes, 674 nets to route
   splice: wiring of 674 nets taken into build/spares/flow/final.def, 45485 nets as they were

The router took the 674 tie nets with 3,580 um of wire (720 um on Metal1, 1,128 um on Metal2,
1,732 um on Metal3, 5.3 um a net on average) and 2,843 vias, and left no violation and no
antenna fault. Of the fillers taken out 18,644 went back. Compared net by net with the splice
script's DEF reader, all 45,485 nets of release 1.2 keep their DEF entries byte for byte, and no
component of release 1.2 but the fillers in the windows changed. The spare check and the
floorplan check on the final layout:

.. code-block:: text

   build/spares/flow/final.def: 742 spares planned in 33 regions, 742 found, 674 tie cells
   register distance: 10569 registers, 33 clusters with the general set, farthest u_bank_s0.wmask_launch[32]$_DFF_N_ at 236.3 um from l1 (limit 260 um)
   pass spare cells: every planned region holds its set within 60 um
   66 of 66 spare flops (spare_*) off the chains with D, SCD, SCE, CLK, RESET_B tied
   floorplan check: passed, utilization 51.2%, aspect 4.000, 9 SRAMs, 360 pins, 8 scan chains

The general clusters lie within 41.3 um of their anchors (``l3``), and ``hrdata`` within 78.8 um
of its own, against its radius of 80 um. The clock check reads the figures of release 1.2's
tree, 2.549 ns of insertion delay and 0.528 ns of skew at the slow corner and 1.330 ns and
0.368 ns at the fast corner.

Sign-off ran on the layout of the 32-region plan, before ``w0`` was added (720 spares and 654
tie nets). Size, structure, placement, equivalence and routing passed. The frozen check failed
first, because the spare flops are registers that the clock tree and the logic did not have:

.. code-block:: text

   FAIL  frozen       13 of 15 items passed, 103 s
           fail clock_tree: 64 changes: spare_e10_sdfrbpq_1_0 (added), spare_e10_sdfrbpq_1_1 (added), ...
           fail logic: 64 changes: spare_e10_sdfrbpq_1_0 (added), spare_e10_sdfrbpq_1_1 (added), ...

With the spare flops listed as exceptions in the configuration, and the reason beside them, it
passed, and the goal ``nets_rerouted`` read 654 of at most 654:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 86 s
           note: clock_tree: frozen.except allows 64 changes
           note: logic: frozen.except allows 64 changes

The ID change
-------------

The patched copy's function checks ran in sign-off on the patch as committed (``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` of ``signoff/rdm_id.toml``, partial run).
Every bench run passed, coverage was 99.94% of lines and 99.86% of branches, and 90% of the
mutants were caught, 85% in control. ``bench_collect_cycles`` read 1,904 and
``bench_uci_burst_cycles`` 3,995, as in release 1.2. The patched bench against the released RTL fails as it should, in the
``ahb`` and ``resets`` runs (``register 000 reads 52444d01, expected 52444d02``), and so do the
AHB slave's and top's unit benches.

``scripts/eco_spares.py`` found the change against the spares layout's netlist and mapped it
onto two spares of ``hrdata``:

.. code-block:: text

   eco_spares: 2 changed register inputs, 8062 proved unchanged
   eco_spares: 24 input vectors where the changed inputs differ
   eco_spares: u_ahb_regs.hrdata[0]$_DFFE_PP0P_/D: after on spare_hrdata_and2_1_0 (sg13g2_and2_1), extra net _08512_ driven 41 um from the spares, proved
   eco_spares: u_ahb_regs.hrdata[1]$_DFFE_PP0P_/D: after on spare_hrdata_nand2b_1_0 (sg13g2_nand2b_1), extra net _08512_ driven 41 um from the spares, proved

No equal-depth form exists for this change. Both cones end on an ``o21ai_1`` (``_31643_`` and
``_31700_``), and no existing net gives the ID read term in a form that a four-input spare can
take with that gate's inputs. ``_08512_`` is the output of ``_32290_``, a ``nand3b_1`` that carries
the ID read term to three other gates of the read multiplexer. The layout stage and the route:

.. code-block:: text

   id eco: spare_hrdata_and2_1_0 drives u_ahb_regs.hrdata[0]$_DFFE_PP0P_/D, tie nets cut: spare_hrdata_tie_20
   id eco: spare_hrdata_nand2b_1_0 drives u_ahb_regs.hrdata[1]$_DFFE_PP0P_/D, tie nets cut: spare_hrdata_tie_22
   id eco: 5 nets to route: _07865_ _08512_ eco_id_net_0 _07922_ eco_id_net_1
   held route: 46154 nets held as 925064 special shapes, 5 nets to route

The five nets hold 1,030 um of wire. Of it, 245 um on Metal4 and Metal5 is ``_08512_``'s old
wiring, whose 15 segments on Via3 and up are unchanged, and the rest is new wiring on Metal1 to
Metal3. The DEF's components are byte for byte those of the spares layout, and its nets differ
only in the three changed nets, the two new ones and the two tie nets that are gone. Sign-off on
the final layout (``equiv``, ``frozen`` and ``rtl``, partial run):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 50 s
   PASS  frozen       14 of 14 items passed, 98 s
   PASS  rtl          6 of 6 items passed, 104 s
   SIGNOFF PARTIAL rdm_id (not signed off): 3 passed; not run: lock, design, bench, ...

The frozen check found no change in the base layers, the clock tree or any layer from Via3 up,
and the run measured ``nets_rerouted`` 7 and no cell added, resized or moved. It also counted
2 cells removed, which the DEF does not show.

Timing of the change
--------------------

The change was timed before the spares stage was signed off, at the slow corner with the
corrected timer. Every figure of this section is the router's timer on the project's extraction
of the layout (run r19), not sign-off's. The first trial anchored ``hrdata`` at the mean place of the 32 registers.
Bits 23 to 31 have their registers by the west pins, so the mean fell between the two groups,
about 140 um from the registers of bits 0 and 1, and the patch took ``_08245_``, driven 76 um
from the cluster, as the second input. With the anchor at the median the cluster sits beside
bits 0 and 1:

.. list-table::
   :header-rows: 1

   * - figure
     - spares layout
     - ID change, cluster at the mean
     - ID change, cluster at the median
   * - ``hrdata[0]`` setup
     - +1.206 ns
     - not kept
     - +0.832 ns
   * - ``hrdata[1]`` setup
     - +1.163 ns
     - +0.22 ns
     - +0.728 ns
   * - worst ``fab_clk`` end
     - +0.63 ns, ``hrdata[3]`` and ``hrdata[9]``
     - not kept
     - +0.634 ns, ``hrdata[9]``, which the change does not touch
   * - spare to its register
     -
     - about 150 um
     - 72 um (``and2_1``) and 59 um (``nand2b_1``)

On ``hrdata[1]``'s worst path, from ``haddr[6]``, the cost at the median comes from three places:

.. list-table::
   :header-rows: 1

   * - stage
     - spares layout
     - ID change
   * - ``_31700_`` (``o21ai_1``), delay
     - 0.084 ns
     - 0.169 ns, now driving the wire to the spare
   * - ``spare_hrdata_nand2b_1_0``, delay
     -
     - 0.292 ns
   * - slew at the register's D
     - 0.087 ns
     - 0.297 ns
   * - register setup time
     - 0.334 ns
     - 0.405 ns
   * - slack
     - +1.163 ns
     - +0.728 ns

The added gate costs 0.44 ns on ``hrdata[1]`` and 0.37 ns on ``hrdata[0]``. The change meets the
project's +0.6 ns aim, but the same cost on ``hrdata[9]`` or ``hrdata[3]`` would not, which the
specification's section Spare cells now states. The trial ran on the chain as it stood before
``w0`` was added. Timed again on the final layouts, with the same timer and extraction, the
figures are the same: ``hrdata[1]`` +0.728 ns and ``hrdata[0]`` +0.832 ns after the change
(+1.188 and +1.236 ns on the spares layout), the worst end ``hrdata[9]`` at +0.63 ns.

Revision B
----------

``make revb`` runs the released port ECO on release 1.3's revision A and then the setup round of
run r18. The first build on the metal-only layout went wrong. The port ECO's hold repair, on
placement estimates, found 1,878 ends under its margin, against 373 on release 1.2's revision A,
the worst -0.862 ns at the scan input of ``u_bit_collect.u_setup.dummy[0]``, and it added 2,241
hold buffers, against 384. Revision B then changed 7.05% of the cells against the 5% limit:

.. code-block:: text

   added 2719, resized 200, moved 338, removed 0
   added + resized + moved: 3257 of at most 2311 (7.05% against 5%)

The cause was the start database, not the port ECO. The spares and metal-only stages read their
final database back from the spliced DEF, and a DEF carries neither the dont_touch marks nor the
properties that the router keeps on the block and on nets. One of those is each tree net's
routing layers (230 nets of the clock trunks, branches and wide leaves on Metal4 and Metal5).
Without it the placement estimate priced those nets on the mean signal layers: the fast-corner
load of ``clkbuf_root`` read 0.779 pF against 0.655 pF, and one leaf of the block-setup gate's
tree 0.847 ns of delay against 0.267 ns, which is the 0.7 ns hold miss above. The stages now
save the marks and properties before they write the DEF (``flow/rdm_spares/marks.tcl``) and the
final read puts them back (9,360 on the spares layout). With them the port ECO found the same 373
ends and added the same 384 buffers as on release 1.2's revision A, and revision B changes 2.60%
of the cells:

.. code-block:: text

   start: 46220 standard cells, 9 macros
   added 864, resized 81, moved 259, removed 0
   added + resized + moved: 1204 of at most 2311 (2.60% against 5%)
   clock tree: 2492 buffers and gates of the start, 0 changed or removed

The next sign-off run found a second loss of the same kind. A DEF carries no global connection
rules either, so the port ECO's ``global_connect`` left the supply pins of every cell on no net,
and sign-off's grid check failed on revision B (320,472 pins). The final read sets the power
grid's connections again, as ``flow/rdm/pdn.tcl`` does, and the grid check passed. The round's
gate on the final layout:

.. code-block:: text

   pass setup slow +0.6630 ns (aim +0.600), u_ahb_regs.hrdata[7]$_DFFE_PP0P_/D <- haddr[7]
   pass hold slow +0.1969 ns (aim +0.030), u_bit_collect.l2_llr[25]$_DFF_P_/D <- u_bit_collect.l1_llr[25]$_DFF_P_/Q
   pass setup fast +2.8800 ns (aim +0.600), u_bank_q0.req_launch$_DFF_N_/D <- u_dec_port.address[0]$_DFF_PP0_/Q
   pass hold fast +0.0517 ns (aim +0.030), u_row_reader.emit_llr[16]$_DFFE_PP_/D <- u_row_reader.symbol_llr[16]$_DFF_P_/Q

The port ECO neither moved nor used a spare: all 742 spares and 674 tie cells of revision B are
where revision A has them, and the spare check counts the same two used spares.

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of c2b0765 (the layouts rebuilt
from the committed files in 11 minutes, the chain's starts equal to run r17's by hash, every
final DEF equal to the working build's). The spares configuration's process was killed when
the machine ran out of memory with the three side by side (``Out of memory: Killed process``,
7.2 GB), so it ran again alone in the same checkout and build. ``make signoff`` now runs two
configurations at a time. The verdicts and the own checks:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 332 s
           note: clock_tree: frozen.except allows 66 changes
           note: logic: frozen.except allows 66 changes
   PASS  drc          3 of 3 items passed, 3383 s
   SIGNOFF PASS rdm_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       14 of 14 items passed, 457 s
   PASS  rtl          6 of 6 items passed, 624 s
   SIGNOFF PASS rdm_id: 31 passed; not applicable: levels, faults, record
   PASS  frozen       7 of 7 items passed, 414 s
   SIGNOFF PASS rdm_revb: 31 passed; not applicable: levels, faults, record
   own checks: 14 passed, 0 failed (each of the three layouts)

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run r19)
     - release 1.2, revision A (r17)
     - spares layout
     - release 1.3, revision A (ID change)
     - release 1.3, revision B
   * - worst setup, slow corner
     - +0.644 ns
     - +0.644 ns
     - +0.635 ns (``hrdata[9]``)
     - +0.663 ns
   * - worst hold, fast corner
     - +0.050 ns
     - +0.050 ns
     - +0.050 ns
     - +0.052 ns
   * - ``core_clk`` insertion delay and skew, own check, slow / fast
     - 2.549 / 0.528 ns, 1.330 / 0.368 ns
     - the same
     - the same
     - 2.551 / 0.510 ns, 1.333 / 0.369 ns
   * - placed cells (spares and tie cells included)
     - 44,804
     - 46,220
     - 46,220
     - 47,084
   * - cells added, removed, resized, moved against the layout before
     -
     - 1,348, 0, 0, 0 (the diodes are not counted)
     - 0, 2, 0, 0 (the two cut tie cells, which stay placed)
     - 864, 0, 81, 259 (2.60%)
   * - nets with new wiring (``nets_rerouted``)
     -
     - 674 (the tie nets)
     - 7 (five routed, two tie nets cut)
     - 2,198
   * - cell area, utilization
     - 994,150 um2, 50.87%
     - 1,009,786 um2, 51.21%
     - 1,009,786 um2, 51.21%
     - 1,020,431 um2, 51.44%
   * - power at the workload, of it the clock tree
     - 33.8 mW, 8.10 mW
     - 33.8 mW, 8.10 mW
     - 33.8 mW, 8.10 mW
     - 34.0 mW, 8.17 mW
   * - IR drop
     - 0.070%
     - 0.070%
     - 0.070%
     - 0.070%
   * - DRC (main and extra rules), LVS
     - clean
     - clean
     - clean
     - clean

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of 3a1ca40, which is e4449e6
(the record) with ``make signoff`` running two configurations at a time. It rebuilt every layout
from the committed files, held the chain's starts to run r17's by hash, and compared each run's
figures with the record:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_spares: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_id: 32 passed; not applicable: levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdm_revb: 32 passed; not applicable: levels, faults
   own checks: 14 passed, 0 failed on each of the three layouts

Not run or left open
--------------------

- No equal-depth form was available for the ID change, so each changed bit gained a gate of
  about 0.4 ns. A fix through an added gate on the worst ``hrdata`` ends would miss the
  +0.6 ns aim.
- The 5% limit of the own change check and of sign-off's goal for revision B is counted
  against all 46,220 placed cells, spares and their tie cells included (2.60%); against the
  design's 44,804 cells it is 2.69%.
- ``make cell-classes`` counts the spares among logic, registers, tie cells and diodes, not apart.
- Sign-off counts the two tie cells whose nets the ID change cut as removed from the netlist;
  the frozen check of the base layers shows them in place.
- No fix has used a spare flop, so the rule for connecting one is untried.
- Five general clusters stand where no named cell lies within 60 um (``w1``, ``w2``, ``e6``,
  ``e7``, ``e10``).
