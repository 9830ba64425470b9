r10: the flow's own extraction, and where the hold buffers went
================================================================

The hold ECO of r06 timed the routed database on parasitics that the sign-off command extracted,
because the router's timing of the clock branches had been up to 0.1 ns off at the fast corner.
We wanted the flow to extract the layout itself, and we wanted to know why that ECO needed 802
hold buffers for 32 endpoints.

Extraction
----------

Sign-off extracts the routed layout in OpenROAD with the kit's rules file (the same file as the
platform's ``rcx_patterns.rules``), one nominal model, the technology LEF's resistance for each
cut (22 ohm for a contact, 20 ohm for Via1 to Via4), and then scales the capacitance by 1.12 for
the slow corner and 0.88 for the fast one. We first extracted r07's final layout with the
router's own ``extract_parasitics`` and the same rules, wrote it as SPEF, scaled it the same way,
and timed it in the router one corner a session (``scripts/extraction_timing.tcl``) beside the
same layout on sign-off's SPEF. On sign-off's SPEF the router gives sign-off's own worst slack
(+0.908 against +0.909 ns setup at slow, +0.094 against +0.094 ns hold at fast), so the
differences below come from the extraction alone. Arrivals are the latest late arrival of each
core_clk branch, with the 5% derate.

.. list-table:: r07 layout: router's extraction against sign-off's (ns)
   :header-rows: 1

   * - corner
     - path or branch
     - router's extraction
     - sign-off's extraction
     - difference
   * - slow
     - worst setup slack
     - +0.867
     - +0.908
     - -0.042
   * - slow
     - worst hold slack
     - +0.243
     - +0.293
     - -0.050
   * - slow
     - west / east branch
     - 2.213 / 2.289
     - 2.306 / 2.337
     - -0.093 / -0.048
   * - slow
     - upper / lower branch
     - 2.337 / 2.190
     - 2.418 / 2.255
     - -0.081 / -0.065
   * - slow
     - SRAM branches (18)
     - 2.119 to 2.369
     - 2.179 to 2.429
     - -0.093 to +0.011
   * - slow
     - all 9,633 register sinks, mean
     -
     -
     - -0.044
   * - fast
     - worst setup slack
     - +2.965
     - +2.805
     - +0.160
   * - fast
     - worst hold slack
     - +0.102
     - +0.094
     - +0.007
   * - fast
     - west / east branch
     - 0.911 / 0.954
     - 1.070 / 1.072
     - -0.159 / -0.117
   * - fast
     - upper / lower branch
     - 0.971 / 0.907
     - 1.143 / 1.036
     - -0.172 / -0.129
   * - fast
     - SRAM branches (18)
     - 0.867 to 0.947
     - 0.989 to 1.101
     - -0.154 to -0.080
   * - fast
     - all 9,633 register sinks, mean
     -
     -
     - -0.110

That is far from a few picoseconds. The router's extraction gives about 5% more capacitance on a
typical net but about half the resistance of a via stack (the ``core_clk`` input net reads 114
ohm there and 244 ohm in sign-off's file), so its clock arrives early, by up to 0.17 ns at the
fast corner, and by different amounts on different branches. The worst hold happens to agree
within 7 ps only because the errors on launch and capture branches partly cancel there.

OpenROAD's own extraction with the same rules and settings (``flow/lib/extract.tcl``) gives
files equal to sign-off's apart from the date line, on r07's routed database (6_route) and
on the final layouts of r10-5 and r10-6. ``make extraction-compare`` times the final layout in the
router on the flow's files and on those of the sign-off run below:

.. list-table:: r10-6 layout: the flow's OpenROAD extraction against sign-off's (ns)
   :header-rows: 1

   * - corner
     - path or branch
     - flow's extraction
     - sign-off's extraction
     - difference
   * - slow
     - worst setup / hold slack
     - +0.449 / +0.313
     - +0.449 / +0.313
     - 0.000
   * - slow
     - west / east / upper / lower branch
     - 2.384 / 2.305 / 2.339 / 2.457
     - 2.384 / 2.305 / 2.339 / 2.457
     - 0.000
   * - slow
     - SRAM branches (18)
     - 2.289 to 2.495
     - 2.289 to 2.495
     - 0.000
   * - fast
     - worst setup / hold slack
     - +2.637 / +0.052
     - +2.637 / +0.052
     - 0.000
   * - fast
     - west / east / upper / lower branch
     - 1.098 / 1.044 / 1.045 / 1.089
     - 1.098 / 1.044 / 1.045 / 1.089
     - 0.000
   * - fast
     - SRAM branches (18)
     - 0.997 to 1.105
     - 0.997 to 1.105
     - 0.000

Sign-off's own report gives +0.449 ns setup and +0.056 ns hold on the same files. The 4 ps of
hold are the router's timing of a port path, not the extraction (see Open points). The ECO stage
(``7_eco``) now reads the flow's files, so ``make gds`` builds the layout without the sign-off
command. The extraction takes about 30 s.

Why 802 hold buffers
--------------------

On r07's routed database, with sign-off's parasitics, 32 endpoints were under the ECO's 30 ps
margin at the fast corner, all of them scan inputs (SCD), the worst at -0.002 ns
(``u_cfg_sync.hold_rnti[117]``). The router's hold repair also pads ends that already meet the
margin, so it raised every end to about +0.093 ns (the worst end after it was ``hrdata[29]``).
That took 802 buffers and 54 resized cells. The router's log lines are in ``tools/``.

The near misses were scan hops between gated branches of the tree. All 312 scan inputs under
0.1 ns of hold at the fast corner took their data from a flop on another leaf net, and the
capture clock came 0.157 ns after the launch on average. The worst was the hop from
``u_ctrl.pending_set[597]`` (``u_pending_gate`` branch, 0.871 ns) to ``u_cfg_sync.hold_rnti[117]``
(``u_hold_gate`` branch, 1.064 ns). Scan stitching had ordered each slice by position alone,
so neighbouring flops of different gated branches followed each other. Of r07's 1,462 hold
buffers, 1,000 fed scan inputs.

We changed five things, and each run below added one or two:

* Scan stitching chains the flops of one clock net together inside each slice, so a chain
  crosses between branches only where it moves to the next group (6 to 52 clock nets a
  chain).
* Hold repair only touches ends under the margin (a setting of the router, in ``tools/``).
* The hold margin at the tree and at global route is 50 ps instead of 100 ps. Once the scan hops
  were gone, the ends near the margin were register copies between gated branches with no
  logic between them. In r10-2 the tree's estimate put the ``u_active_gate`` branch 56 ps after
  the ``u_pending_gate`` branch, and the 100 ps margin padded 809 copies into ``u_ctrl``: 615
  from ``pending_set`` into ``active_set``, 166 from ``u_cfg_sync``'s holding set into
  ``pending_set`` and 28 others. From the tree's estimate to the routed extraction,
  fast-corner hold fell by 36 ps in r10-1 and 50 ps in r10-2, so 50 ps covers it, and the ECO
  on the extraction takes the rest.
* The ECO stage also repairs setup on the extraction, with 0.3 ns in hand (see below).
* Setup repair at global route runs only where an end misses. With every end met, the router
  had still resized 518 cells and added 417 buffers there in r10-4 and r10-5.

.. list-table:: Hold buffers by stage, and routed slack on the flow's extraction before the ECO (ns)
   :header-rows: 1

   * - run
     - change
     - tree
     - global route
     - ECO
     - total
     - on scan inputs
     - setup, slow
     - hold, fast
   * - r07
     - (signed off)
     - 566
     - 94
     - 802
     - 1,462
     - 1,000
     - +0.908
     - -0.002
   * - r10-1
     - chains by clock net, repair below the margin only
     - 346
     - 20
     - 0
     - 366
     - 5
     - +0.326
     - +0.064
   * - r10-2
     - tie cells shared (20 um)
     - 1,010
     - 130
     - 0
     - 1,140
     - 8
     - +0.720
     - +0.050
   * - r10-3
     - hold margin 50 ps
     - 160
     - 39
     - 3
     - 202
     - 1
     - +0.726
     - +0.024
   * - r10-4
     - tie cells shared within 50 um
     - 158
     - 0
     - 0
     - 158
     - 0
     - +0.140
     - +0.054
   * - r10-5
     - ECO repairs setup too
     - 158
     - 0
     - 0
     - 158
     - 0
     - +0.140
     - +0.054
   * - r10-6
     - setup repair at global route only on a miss
     - 158
     - 0
     - 0
     - 158
     - 0
     - +0.449
     - +0.037

In r10-5 the ECO resized three cells on the worst setup path and rerouted 12 nets, and in
r10-6 it changed nothing. The last 158 hold buffers sit on the D inputs of ``u_row_reader``
(147) and ``u_ctrl`` (11). The tie cells and the other classes are covered in r11.

Sign-off on r10-5 and r10-6
---------------------------

The layouts of r10-5 (commit 68aab1b) and r10-6 (commit 9ad89e9) were each judged with
``signoff run signoff/rdm.toml -D layout=build/rdm/flow/final --only parasitics,slack,electrical,clocks --out build/so_timing``.
On r10-6:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 84 s
   PASS  electrical   19 of 19 items passed, 84 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  clocks       16 of 16 items passed, 178 s
   figures: period_ns=8.695 setup_slack_ns=0.4486 hold_slack_ns=0.056351

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - figure
     - r07
     - r10-5
     - r10-6
   * - setup slack, slow corner (func)
     - +0.909 ns
     - +0.456 ns
     - +0.449 ns
   * - hold slack, fast corner (func and shift)
     - +0.094 ns
     - +0.058 ns
     - +0.056 ns
   * - clock latency and skew at the port registers
     - 2.147 ns, 0.279 ns
     - 2.196 ns, 0.335 ns
     - 2.199 ns, 0.361 ns
   * - worst slew against its limit, slow corner
     - 2.289 of 2.507 ns
     - 2.381 of 2.507 ns
     - 2.383 of 2.507 ns
   * - worst capacitance against its limit, slow corner
     - 44.5 of 64 fF
     - 39.7 of 64 fF
     - 42.1 of 64 fF
   * - hold buffers
     - 1,462
     - 158
     - 158
   * - wire length
     - 3,895,326 um
     - 4,007,234 um
     - 4,004,765 um

The project's own checks (``make own-checks``) passed nine of nine on each of the two layouts:
the floorplan (51.3%, eight chains), the clock tree (core_clk insertion delay 2.403 ns and skew
0.368 ns at slow, 1.147 ns and 0.165 ns at fast, on r10-6), TopMetal2 spacing, the scan shift
through all eight chains in their new order, the four-state reset check, and the bad-input run
of each of the first four.

Open points
-----------

Setup slack fell from +0.909 to +0.449 ns. On r10-6 the worst paths are reads of ``u_store0``
(+0.449 ns at ``rdata[9]``) and the recovery check from ``core_rst_n`` to
``u_core_reset.released`` (+0.460 ns). The capture register of ``rdata[9]`` lies 602 um from its
SRAM pin, behind a ``sg13g2_buf_1`` that drives 0.133 pF and reads 0.675 ns with a 0.84 ns slew
on the extraction. In r10-5 ``rdata[21]`` had the same shape, where r07 had a ``sg13g2_buf_8``
(0.173 ns). The capture registers of ``u_store0`` lie a median 110 um and up to 1,150 um
(Manhattan) from their SRAM pins, in r07 as in r10-6, which is not what the Timing budgets
section of the specification plans ("a register beside its pins"). From r10-1 to r10-4 the
routed setup slack ranged from +0.14 to +0.73 ns with small changes of input, because repair
works on the router's timing of long nets, which is too optimistic. The ECO's setup repair
keeps 0.3 ns on the extraction, but the placement of the store's capture registers is not
changed here.

The worst slew is still a ``RESET_B`` net of the store's capture registers, now 5% under its
limit (2.383 of 2.507 ns in r10-6, 8.7% under in r07). Setup repair drives it with
``sg13g2_buf_1`` cells after electrical repair has run, so the 20% slew margin of electrical
repair is all that holds it.

On the same SPEF, the router's worst slack depends on the order in which constraints and
parasitics are read where the worst path starts at a port, as both did on r10-5
(``core_rst_n`` for setup, ``scan_in[0]`` for hold). With the constraints first, as the ECO
stage reads them, setup read 34 ps and hold 19 ps below sign-off's figures on r10-5, and with
the parasitics first (``scripts/extraction_timing.tcl``) 9 ps and 4 ps. The ECO errs on the
safe side by that amount.

The stage reports ``6_route.rpt`` and ``7_eco.rpt`` still time on the router's own extraction,
so their slack differs from sign-off's as in the first table. ``7_eco_before.rpt`` and
``make extraction-compare`` give the figures on the flow's OpenROAD extraction.

Scan stitching by clock net made the scan wiring longer: total wire grew by 2.8%.

Only the four sign-off checks above and the project's own checks ran on r10-5 and r10-6. A
whole sign-off run was not made, so DRC, LVS, antennas, placement, routing, power, IR drop,
the gate-level simulation and the rest are unchecked on these layouts.
