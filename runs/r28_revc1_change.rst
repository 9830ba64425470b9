r28: revision C1's change in metal, its trial and its forms
============================================================

Release 1.6 puts ``DONE_LOST`` and its enable into release 1.5's revision C on the ``hrdata``
spare cluster (specification, Release 1.6). The change's forms were judged on the routed layout
itself: each trial ran the whole metal-only stage (``make revc1``: proof, patch, held route,
splice, extraction) and the round's gate, timed as revision C's sign-off runs were timed. The
committed form is at ``90502f9``.

Trial and forms
---------------

The cluster stands 96 to 120 um from ``hrdata[0]`` and ``hrdata[8]``; no cluster lies within the
plan's 70 um. ``hrdata[8]`` set the go or no-go figure of +0.2 ns:

.. list-table::
   :header-rows: 1

   * - form of ``hrdata[8]``
     - worst setup at ``hrdata[8]``
     - why it went
   * - at the cone's depth: a spare ``a21oi`` for the last ``a21o``, fed by its three inputs, and a
       ``nand3`` after it
     - +0.137 ns (no-go)
     - the old ``nand3_1`` driving one input took the 100 um branch: 0.954 ns for that gate, and
       1.080 ns for the ``a221oi`` before it
   * - after the old gate, an ``or2`` of the old D and the new term
     - +0.583 ns
     - the ``or2_1`` drove the 100 um wire back to the register (0.391 ns)
   * - after the old gate, the ``or2`` and the cluster's ``buf_8`` to the register
     - +0.602 ns, go
     - kept

``hrdata[0]`` was first built at the cone's depth (an ``a221oi`` for the ``a22oi`` of its hold
term, +1.294 ns), but that form joined four long nets whose Metal4 and Metal5 wires the router
then redrew; an ``and2`` after the hold term (2.3 ns of slack) with the ID read select gave
+1.320 ns and keeps every upper wire. ``irq`` has 7 ns to spare; its term first went after the
last ``nand4``, which moved ``irq``'s D pin off a net with Metal4 and Metal5 wires, so it went
ahead of that gate, into the ``a22oi`` of bits 0 and 1 (an ``a221oi`` with an ``and2``).

Timing of every changed pin on each layout's own extraction, both modes, setup at the slow
corner and hold at the fast corner with its 50 ps (``make revc1-change-timing``):

.. code-block:: text

   revision C (release 1.5)                          setup       hold  worst setup start
   func  u_ahb_regs.hrdata[0]$_DFFE_PP0P_/D          1.317      0.357  haddr[7]
   func  u_ahb_regs.hrdata[8]$_DFFE_PP0P_/D          1.252      0.380  haddr[11]
   func  u_ahb_regs.irq$_DFF_PP0_/D                  7.172      0.286  u_ahb_regs.irq_status[3]/Q
   func  u_ahb_regs.irq_status[5]$_DFF_PP0_/SCD      8.971      0.187  u_ahb_regs.irq_status[6]/Q
   revision C1
   func  u_ahb_regs.hrdata[0]$_DFFE_PP0P_/D          1.320      0.366  haddr[7]
   func  u_ahb_regs.hrdata[8]$_DFFE_PP0P_/D          0.602      0.469  haddr[9]
   func  u_ahb_regs.irq$_DFF_PP0_/D                  6.835      0.310  u_ahb_regs.irq_enable[1]/Q
   func  spare_hrdata_sdfrbpq_1_0/D                  2.685      0.319  hwdata[0]
   func  spare_hrdata_sdfrbpq_1_1/D                  3.600      0.325  hwdata[8]
   func  spare_hrdata_sdfrbpq_1_0/SCD                8.758      0.239  u_ahb_regs.irq_status[6]/Q
   func  spare_hrdata_sdfrbpq_1_1/SCD                8.852      0.218  spare_hrdata_sdfrbpq_1_0/Q
   func  u_ahb_regs.irq_status[5]$_DFF_PP0_/SCD      8.725      0.251  spare_hrdata_sdfrbpq_1_1/Q

Shift mode gives the same hold figures. Hold was timed after routing, on the extraction, not
before it as the plan said: each trial was a routed layout. The round's gate on the whole
layout: setup +0.602 ns (aim +0.6), hold +0.051 ns (aim +0.03, a path that the change does not
touch).

The change
----------

``scripts/eco_change.py`` found 3 registers with a changed next state (``hrdata[0]``,
``hrdata[8]``, ``irq``) and 2 new ones against the power copy's synthesis, by random simulation
and then z3 on the 7,673 registers whose cones differ in structure between the two syntheses, and
proved all five on the changed layout. 15 spares are used, all of the ``hrdata`` cluster (``nand2``
x3, ``nand4``, ``mux2``, ``and2`` x2, ``a221oi``, ``a22oi``, ``nand3``, ``o21ai``, ``or2``,
``buf_8`` and both ``sdfrbpq_1``); 23 of its 38 are left. New loads and their nets' fanout:

.. code-block:: text

   net                            before after  new loads
   _01527_                             5     6  spare_hrdata_nand4_1_0/A
   _01533_                             1     2  spare_hrdata_nand3_1_0/B
   _01671_                             1     2  spare_hrdata_mux2_1_0/S
   _06977_                             3     6  mux2_1_0/A1, nand2_1_0/B, nand3_1_0/C
   _07181_                             1     2  spare_hrdata_nand4_1_0/D
   _07907_                             1     2  spare_hrdata_and2_1_1/B
   clk_fab_clk_registers_L1_8          4     6  both spare flip-flops' CLK
   net35626                            5     6  spare_hrdata_nand2_1_0/A
   net35948                            6     7  spare_hrdata_a22oi_1_0/A1
   net35950                            6     7  spare_hrdata_a22oi_1_0/B1
   net36363                            2     3  spare_hrdata_o21ai_1_2/A1
   net36390                            3     4  spare_hrdata_nand3_1_0/A
   rst__01421__L3_1                    4     6  both spare flip-flops' RESET_B
   scan_scan_en_L2_8                   4     6  both spare flip-flops' SCE
   u_ahb_regs.irq_enable[0]            3     4  spare_hrdata_a221oi_1_0/A1
   u_ahb_regs.irq_enable[1]            3     4  spare_hrdata_a221oi_1_0/B2
   u_ahb_regs.irq_status[0]            3     5  a221oi_1_0/A2, nand4_1_0/C
   u_ahb_regs.irq_status[1]            3     4  spare_hrdata_a221oi_1_0/B1
   u_cfg_sync.status_events[0]         3     4  spare_hrdata_nand4_1_0/B

The four moved pins are ``_42733_/C`` (``irq``'s last gate), ``_30616_/B1`` (``hrdata[0]``'s),
``hrdata[8]``'s D and ``irq_status[5]``'s SCD; their old nets (``_19411_``, removed with its
driver's output left open, ``_07295_``, ``_07661_`` and ``irq_status[6]``'s Q) have no wire
above Metal3. The new scan hops are ``irq_status[6]`` to ``DONE_LOST`` to ``IRQ_ENABLE[8]`` to
``irq_status[5]``, all on leaf ``clk_fab_clk_registers_L1_8``; that chain is two longer.

What failed on the way
----------------------

- The first held route left a Metal1 spacing error between an ``or2``'s output and the spare
  flip-flop beside it, twice; the function went to an ``o21ai``.
- ``splice_nets.py`` read the bracketed DEF names ``u_cfg_sync.status_events\[0\]`` and
  ``u_ahb_regs.irq_status\[0\]`` as globs, matched nothing and kept their old wiring without an
  error; the round's gate caught two partly annotated drivers. It now takes names as they are and
  fails on a name that matches no net.
- Sign-off's frozen check on the first routed change failed Via3, Metal4, Via4 and Metal5 on nine
  nets: the router tapped upper wires of nets that only gained a load with new vias and redrew
  parts of two, whatever layer range the nets were given; with the session's top layer at Metal3
  it tore the upper wires of twelve nets off instead. Two nets that lost a pin also lost their
  upper wires. The route now keeps Via3 and Via4 out of a box 150 um round the change but for the
  vias already there, and fails unless every routed net's wires above Metal3 come out as they
  went in; the forms above were chosen so that no pin moves off a net with upper wires; and a
  spare whose tie net carried a Via3 (``spare_hrdata_a221oi_1_1``) was swapped for its twin.

The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Sign-off of C1 is run record
r29.
