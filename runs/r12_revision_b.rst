r12: revision B, the decoder port moved east
=============================================

Revision B moves the 193 ``dec_*`` pins from the west third of the south edge into the window
that the floorplan keeps for it (core x 3,374 to 4,294 um) and raises both decoder budgets to
4.3 ns. ``make revb`` runs ``flow/rdm/eco_revb.tcl`` on revision A's ``final.odb`` (the
signed-off layout of r07) and writes ``build/rdm/revb/final.{odb,def,v,gds}``. The layout
below is that of commit ad7d727. Every later commit of this run rebuilt it with the same DEF
(sha256 73753be4).

Pins
----

The pins keep their Metal4 shapes (0.20 x 0.72 um), their 0.96 um spacing and their order, and
move 2,640 um east as one group, to the west end of the window. That end is nearest the port
registers, which stay in the lower channel where the frozen tree reaches them.

.. list-table::
   :header-rows: 1

   * - pin order, west to east
     - revision A (core x, um)
     - revision B (core x, um)
   * - first: ``dec_release``
     - 735.36
     - 3,375.36
   * - last: ``dec_rd_addr[0]``
     - 919.68
     - 3,559.68
   * - order of all 193, layer, edge
     - Metal4, south
     - the same order, Metal4, south

The other 169 pins are unchanged, shape for shape. Sign-off's ``frozen`` check compared the
pins, the pin order, the ports and the outline with revision A's ``final.def`` and passed, with
``dec_*`` excepted from the pin shapes alone.

Paths before the repair
-----------------------

With the pins moved and nothing else changed, the decoder paths were read at 4.3 ns on the
flow's placement estimate (``eco_revb_before.rpt``):

.. code-block:: text

   setup at slow: worst -2.015 ns (dec_rd_par2[56]), best 0.929 ns, 142 of 193 ports under 0
   hold at fast: worst 1.463 ns (dec_rd_addr[8]), best 2.686 ns, 0 of 193 ports under 0

     Cap     Slew    Delay     Time   Description
   0.107    0.357    0.608    2.739 ^ u_dec_port.dec_rd_par2[56]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   0.154    0.804    0.869    3.609 v rebuffer3213/Y (sg13g2_inv_1)
   0.213    0.783    1.024    4.633 ^ rebuffer3214/Y (sg13g2_inv_2)
   0.480    2.766    2.242    6.875 ^ output8373/X (sg13g2_buf_1)
            3.731    1.310    8.185 ^ dec_rd_par2[56] (out)

Each port path is a chain: the port buffer at the pin (a ``buf_1`` or ``buf_2``), the buffers
and inverter pairs that revision A's repair put on the path, and the port register. All of
those cells stood near revision A's pins, so the port buffer now drove 2.6 mm of wire alone
(480 fF and a 3.7 ns slew at the pin above), and the chain made a detour west first.
Hold was never at risk, because the long wires only add delay on the input paths.

Fix
---

The ECO keeps every cell of these chains and only moves and sizes them:

- each port buffer moves with its pin, by the same 2,640 um,
- the chain's buffers and inverters (single-load cells between the port buffer and the logic)
  are spread along an L-shaped route from the pin to the register or gate at the far end, and
  are sized up to drive strength 4,
- ``sg13g2_buf_4`` repeaters are added where the route needs more stages than the chain has,
  so that no stage drives more than 800 um of wire,
- every other cell of revision A is LOCKED around ``detailed_placement``, the clock nets and
  cells are ``dont_touch``, and only the nets of the moved and new cells and of the ports are
  routed again (incremental global route, ``odb::dbWire_destroy`` on those nets, detailed route).

No timing repair was run on the rest of the design. A first try with ``repair_timing`` resized
1,880 cells on paths that met, which the 5% budget does not allow. The estimate on Metal4 and
Metal5 values after buffering read +0.998 ns, and on the flow's mean wire values +0.744 ns
(``eco_revb_buffered.rpt``). OpenROAD has no layer range for a single net, so the global router
chose the layers: of the 385 mm of wire on the port nets, 46% lies on Metal5, 17% on Metal4,
33% on Metal3 and 3% on Metal2. Legalizing put 53 of the new or moved cells more than 12 rows
from their spot (at most 90 um). Detailed routing ended with 0 violations and 0 antenna
violations.

Results
-------

Decoder paths after the ECO, on sign-off's extraction (``build/so_revb_timing/parasitics``)
read with ``scripts/report_port_paths.tcl``:

.. list-table::
   :header-rows: 1

   * - decoder port paths at 4.3 ns
     - pins moved, before repair (placement estimate)
     - after the ECO (sign-off's parasitics)
   * - setup, slow corner
     - -2.015 ns, 142 of 193 ports failing
     - +1.335 ns (``dec_rd_sys[17]``), none failing
   * - hold, fast corner
     - +1.463 ns
     - +0.254 ns (``dec_rd_par2[51]``)
   * - setup, fast corner
     - not read
     - +3.025 ns
   * - hold, slow corner
     - not read
     - +0.697 ns

.. code-block:: text

   0.124    0.784    0.860    3.134 ^ u_dec_port.dec_rd_sys[17]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.089    0.189    0.519    3.653 ^ dec_repeater16069/X (sg13g2_buf_4)
   0.106    0.184    0.360    4.012 ^ dec_repeater16070/X (sg13g2_buf_4)
   0.109    0.189    0.367    4.379 ^ dec_repeater16071/X (sg13g2_buf_4)
   0.110    0.190    0.369    4.748 ^ dec_repeater16072/X (sg13g2_buf_4)
   0.022    0.153    0.291    5.039 ^ output8390/X (sg13g2_buf_1)

Standard cells touched, counted by ``scripts/check_eco_change.py`` against revision A's
45,765 (fill cells aside). Sign-off's ``frozen`` check counted the same figures.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - detail
   * - added
     - 359
     - all ``sg13g2_buf_4`` repeaters
   * - resized
     - 181
     - 158 buffers to ``buf_4``, 23 inverters to ``inv_4``, all also moved
   * - moved
     - 367
     - 193 port buffers and 174 chain cells
   * - removed
     - 0
     -
   * - added + resized + moved
     - 907 (1.98%)
     - limit 5%, 2,288 cells; 726 distinct cells

The clock tree is unchanged. Sign-off's ``frozen`` check passed on its cells, places and sinks,
and the own clock check, which extracts the final DEF afresh, gave the same figures for both
revisions to the picosecond:

.. list-table::
   :header-rows: 1

   * - clock (own check)
     - slow corner, both revisions
     - fast corner, both revisions
   * - ``core_clk``, 9,642 sinks
     - 2.070 to 2.334 ns, skew 0.264 ns
     - 0.956 to 1.194 ns, skew 0.238 ns
   * - ``fab_clk``, 815 sinks
     - 1.467 to 1.566 ns, skew 0.099 ns
     - 0.643 to 0.692 ns, skew 0.049 ns

Sign-off runs
-------------

Each group ran on its own with ``signoff run signoff/rdm_revb.toml --only GROUPS --out
build/so_revb_NAME``:

.. code-block:: text

   --only frozen,goals
   PASS  frozen       7 of 7 items passed
         note: pins: frozen.except allows 193 changes
   ERROR goals        1 of 5 items passed (the four locked goals need figures of a whole run)
   figures: cells_added=359 cells_removed=0 cells_resized=181 cells_moved=367 nets_rerouted=1080 cells_changed=907

   --only parasitics,slack,electrical,clocks,sdc,constrained,exceptions
   PASS  electrical 19 of 19, parasitics 3 of 3, slack 36 of 36, constrained 19 of 19,
         clocks 16 of 16, exceptions 3 of 3, sdc 21 of 21
   figures: setup_slack_ns=0.832 hold_slack_ns=0.092 clock_latency_ns=2.155 clock_skew_ns=0.258 port_skew_ns=0.145

   --only equiv,rtl
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 34 of 34110 compare points rest on 20000 random cycles

   --only placement,macros,grid,routing,antenna,structure,crossings,lvs
   PASS  structure 7 of 7, placement 3 of 3, grid 7 of 7, antenna 1 of 1, macros 7 of 7,
         crossings 8 of 8, routing 6 of 6, lvs 10 of 10

The equivalence checker proved the synthesized netlist equal to the RTL and revision B's
``final.v`` equal to the synthesized netlist, register by register (``make equiv-revb``, both
EQUIVALENT, exit 0). The own checks (``make own-checks-revb``) passed eleven of eleven: the
floorplan check with the revision B window for ``dec`` (51.8%, 360 pins, eight chains), the
clock tree at both corners, TopMetal2 spacing, scan shift through every chain of revision B's
netlist, the four-state reset check, the ECO change check (macros unchanged, 907 of 2,288),
and the bad-input run of each of the five layout checks.

The worst setup slack of the design fell from revision A's +0.909 ns to +0.832 ns, on a path
from bit collection into the lane crossbar (``u_bit_collect.wr_lane_slot[14]`` to
``u_lane_xbar.g_stream[2].u_writer.held[2]``) that holds no cell of the ECO. Its nets lie in the
lower channel that the port nets now cross, and the router moved one of them
(``_01943_``) to make way. We did not trace the 77 ps further. Hold is +0.092 ns against
revision A's +0.094 ns.

Not run: ``drc`` (over an hour), ``power``, ``ir``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``size``, ``design``, ``lock``, ``corners``, ``rebuilt``, ``levels``, ``faults`` and
``record``. The whole run of ``signoff/rdm_revb.toml`` is still to come. ``runs/signoff.csv``
has no rows for ``rdm_revb`` yet, so its ``record`` check needs a run with ``--record`` first.
