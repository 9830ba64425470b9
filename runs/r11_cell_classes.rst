r11: placed cells by class
==========================

``make cell-classes`` counts the final layout's instances by class from its DEF
(``scripts/cell_classes.py``). Macros, antenna diodes, taps and fill are told by their LEF class,
tie cells, clock gates, registers and latches by their cell, and the cells that the flow inserts
by the prefix of their instance name:

.. list-table::
   :header-rows: 1

   * - prefix
     - inserted by
     - class
   * - ``clkbuf_``, ``clkinv_``
     - the designed trunk and the tree builder
     - clock tree buffers
   * - ``hold``
     - hold repair
     - hold buffers
   * - ``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``split``, ``clone``, ``wire``
     - setup and electrical repair
     - repair buffers
   * - ``input``, ``output``
     - port buffering
     - port buffers
   * - ``remap``
     - setup repair, which rebuilds logic
     - logic

Setup and electrical repair share the ``fanout`` prefix, so their buffers and inverters are one
class, and the script lists them by prefix as well. The chains hold no lockup latch, because
each chain stays in one clock domain and its falling-edge flops lead. There are no scan muxes:
every register is a scan flop (``sg13g2_sdfrbpq``).

.. list-table:: Instances by class, r07 (signed off), r10-5 and r10-6
   :header-rows: 1

   * - class
     - r07
     - r10-5
     - r10-6
   * - logic
     - 21,643
     - 21,691
     - 21,691
   * - registers
     - 10,448
     - 10,448
     - 10,448
   * - scan lockup latches
     - 0
     - 0
     - 0
   * - tie cells
     - 1,364
     - 184
     - 184
   * - clock tree buffers and inverters
     - 2,394
     - 2,434
     - 2,434
   * - clock gates
     - 112
     - 112
     - 112
   * - hold buffers
     - 1,462
     - 158
     - 158
   * - repair buffers (rebuffer / load_slew / fanout / max_cap)
     - 8,004 (6,127 / 1,302 / 526 / 49)
     - 8,585 (6,198 / 1,341 / 989 / 57)
     - 8,168 (6,198 / 1,339 / 574 / 57)
   * - port buffers
     - 338
     - 338
     - 338
   * - standard cells
     - 45,765
     - 43,950
     - 43,533
   * - SRAMs, antenna diodes, taps
     - 9, 0, 0
     - 9, 5, 0
     - 9, 4, 0
   * - filler cells
     - 159,864
     - 160,354
     - 160,584
   * - cell area, utilization (floorplan check)
     - 1,032,219 um2, 51.7%
     - 1,015,725 um2, 51.3%
     - 1,012,588 um2, 51.3%

Tie cells
---------

The tie cells of r07 were 1,350 ``sg13g2_tielo`` and ``sg13g2_tiehi`` cells on SRAM pins, one
for each pin: about 150 a macro for the BIST inputs, the unused data and mask bits and
``A_DLY``. Electrical repair gives a constant net with many loads one tie cell a load (it added
1,359 at placement), with or without ``-separation`` on ``repair_tie_fanout``. After electrical
repair at placement, up to eight tied pins of one macro within 50 um now share one tie cell,
and those nets are marked dont_touch so that later repair leaves them. Eight is the Liberty
fanout limit of the tie cells, which also allows 0.3 pF, against about 18 fF of pin load and
some 50 um of wire on a shared net. In r10-6, 162 tie cells serve eight SRAM pins and nine serve
six, each SRAM's ``A_DLY`` has a tie cell of its own, and four tie cells serve logic and register
inputs. A run with a 20 um span (r10-3) left 319 tie cells, mostly with four pins each. The
router warns at global route that it would rather split the 171 shared constant nets. Sign-off's
electrical check passed on r10-5 and r10-6.

Hold buffers
------------

Hold buffers fell from 1,462 to 158, as r10 describes: scan chains kept to one clock net, hold
repair only below the margin, a 50 ps margin before routing, and the ECO on the flow's own
extraction, which added none.

Repair margins
--------------

Electrical repair keeps 20% of the capacitance and slew limits in hand. Sign-off reads the slow
corner at 1.12 times the nominal capacitance, which alone takes 10.7% of a limit, and the
router's wire estimate before routing is lower than the extraction on long nets. The worst slew
at sign-off was 8.7% under its limit in r07 and 5% in r10-6 (a ``RESET_B`` net of the store's
capture registers), so the slew margin is needed as it stands. The worst capacitance was 31% and
34% under its limit, but capacitance repair inserted only 49 and 57 buffers (``max_cap``), so a
smaller margin could recover a few dozen cells at most, at the risk that r06 met on the SRAM
outputs. We kept both margins.

Repair at global route
----------------------

In r10-4 and r10-5 the setup repair at global route found no violation and still resized 518
cells and added 417 buffers in a pass that sizes all cells together, which raised the
estimated worst slack from +0.541 to +0.642 ns on paths that already met. r07 and r10-3 made
no such pass. In r10-6 that repair runs only when an end misses, and it did not run:
the repair buffers fell from 8,585 to 8,168 and sign-off's slack was unchanged within 7 ps
(+0.449 against +0.456 ns).

Open points
-----------

The repair buffers are still 164 more than in r07, and the tree holds 40 more cells. These
differences vary from run to run and were not traced.

About 6,200 ``rebuffer`` cells, mostly ``sg13g2_buf_1`` and ``sg13g2_inv_1``, come from setup
repair before routing. Area recovery on them was not tried either.

The clock tree holds 1,587 ``sg13g2_inv_16``, most of them in the leaves under the clock gates
and the SRAM branches. The tree is the builder's and was not changed here.

Only ``--only parasitics,slack,electrical,clocks`` of sign-off and the project's own checks ran
on r10-5 and r10-6 (all passed, see r10).
