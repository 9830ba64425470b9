r06: electrical margins, tie cells and the hold ECO
===================================================

A whole sign-off run on r05's layout found three things that the flow's own timing had not.

.. code-block:: text

   FAIL  electrical  capacitance/func/slow_1p08V_125C: worst u_store0.u_mem/A_DOUT[39] 70.44 fF (at most 64)
   FAIL  electrical  slew/func/slow_1p08V_125C: worst u_store0.rdata[32]$_DFF_P_/RESET_B 2.943 ns (at most 2.507)
   FAIL  slack       hold/func/fast_1p32V_m40C: -0.002463 ns, u_ctrl.pending_set[597]$_DFF_PP0_/Q
                     to u_cfg_sync.hold_rnti[117]$_DFF_P_/SCD; 1 of 21429 endpoints

The capacitance miss is the extraction's corner factor: sign-off reads the slow corner at 1.12
times the nominal capacitance, and the flow's repair had left the SRAM output at 62.9 fF. Electrical
repair now keeps 20% of capacitance and slew in hand. The slew miss was a tie cell: registers
without a reset tie RESET_B high, and after the margin change one tie cell served thousands of
them. Each tie load now gets its own tie cell after scan stitching.

The hold miss is a scan hop from ``u_ctrl``, on the upper band's gated branch, to ``u_cfg_sync``,
on the west branch, whose clock arrives 0.19 ns later at the fast corner. The flow's estimate
of the two branches gave that endpoint more than its 0.1 ns margin. We fixed it by ECO on the
routed database, as a stage of the flow (``7_eco``): sign-off's own extraction of the routed
layout is read at both corners, hold is repaired with a 30 ps margin (32 endpoints, 802 hold
buffers, 54 resized), and only the 1,312 nets that changed are rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - hold WNS, fast, on sign-off's parasitics
     - -0.002 ns
     - +0.101 ns (flow), met in sign-off
   * - setup WNS, slow
     - +0.908 ns
     - +0.994 ns (flow)
   * - router markers
     - 0
     - 0

Sign-off's slack, electrical and placement checks passed on the ECO's layout (commit 3944f47).
