r24: power recovery of revision C
=================================

Run r23 split revision C's 33.95 mW (release 1.4, run r22) and ranked what it spent without
need. The largest lines were the clock pins of registers that loaded in every cycle a value
that nothing read: the SRAM wrappers' launch registers (W4, W6 to W8, W10, W11, W13 to W15,
6.8 mW) and output registers (W20 to W28, 3.0 mW), the row reader, lane crossbar, control unit
and bit collection (W1, W2, W9, W12, W16, 6.3 mW), and the D pins of the configuration
registers, which followed the bench's random ``hwdata`` (W3, 1.4 mW). This run records the
levers taken against those lines, three layouts built on the way, and the layout that release
1.5 signs off. Power figures are sign-off's at the typical corner on the workload; the figure at
the field's spacing is the project's own (``make field-power``).

Levers
------

.. list-table::
   :header-rows: 1

   * - lever
     - lines of run r23
     - before (r22)
     - after (this run)
   * - launch registers load only with a request, behind a gate on the inverted clock
     - W4, W6 to W8, W10, W11, W13 to W15
     - 6.78 mW of clock edges while outputs hold
     - 0.82 mW (banks 0.05 mW each, stores 0.17 mW each)
   * - output registers load only in the cycle after a read
     - W20 to W28
     - 3.04 mW
     - 0.10 mW
   * - configuration registers take ``hwdata`` only in a write's data phase
     - W3
     - 1.42 mW of D-pin toggles
     - 0.02 mW
   * - load enables on the stream writers, the store's request registers, the row reader's
       accumulator and the control unit's check pipeline; the walker's idle term
     - W1, W2, W9, W12, W16, W18
     - 7.18 mW
     - 2.12 mW (row reader 0.72, lane crossbar 0.52, bit collection 0.51, control unit 0.23,
       store 0.18)
   * - synthesis clock gating of enables shared by eight bits or more (135 gates)
     - W1, W2, W16, W17
     - part of the line above
     - part of the line above
   * - no SRAM read that no output uses
     - accesses table of r23: 0 unused reads
     - none to remove
     - none
   * - hold cells where placement or skew can fix the path
     - W49 (315 cells, 4,540 um2)
     - 315 cells
     - 12 cells, 87 um2, with the SRAM branches balanced; no removal step was written

The patch and its registers are described in the specification (Power recovery). The register
comparison against the ID copy (``make power-register-diff``) differs on exactly the 226
registers of its table, and the unit benches in ``tests/power`` check each row's condition; each
of their 39 checks was seen to fail on an injected violation.

Layouts built
-------------

Every layout below keeps release 1.4's outline, pins, SRAM placement, grid and spares. Figures
are from sign-off runs with ``--only`` on the working build unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - layout
     - power (mW)
     - cell area (um2)
     - insertion / skew, slow (ns)
     - result
   * - wrapper gates alone, in a scratch netlist (not committed), buf_2 balancing
     - 25.07
     - about 1,010,360
     - 2.343 / 0.410 at the router's stage
     - the bar was met by the SRAM lever alone; the branch's own pins arrived 0.5 ns early
       (skew 1.111 ns) before the delay cells went in
   * - whole patch and synthesis gating with four bits, first full sign-off run of the working
       build
     - 18.69
     - 1,005,753
     - port-register skew 1.010 ns
     - ``clocks`` failed: the trim put ten buffers in front of each SRAM branch's inverter
       (``u_bank_s1.wmask_launch[31]`` at 3.454 ns against a mean of 2.445 ns)
   * - trim fixed, walker's reset term added
     - 18.98
     - 1,014,366
     - passed ``clocks``
     - ``cell_area_um2`` 3,656 um2 over the bar: 199 inferred gates of four to seven bits, 775
       balancing cells (7,208 um2), and 1,285 buffers from the timing ECO, which started from
       -0.843 ns (insertion 2.592 ns, skew 0.499 ns at the router's stage)
   * - delay cells for balancing
     - not measured
     - 1,014,128
     - the same tree
     - still over: every region's gap was under 0.3 ns, so each step stayed a ``buf_2``; the
       trim took out fewer cells (717 balancing cells left)
   * - synthesis gating from eight bits (135 gates)
     - 18.50
     - 997,240
     - 2.529 / 0.347
     - every check of the partial run passed, and the ECO started from -0.364 ns and added no
       buffer; the first record run then failed the pin order comparison, since the pin placer
       had ordered the ``uci_*`` pins in their window by the new netlist
   * - every pin at its place in release 1.4's abstract, the layout signed off
     - 18.52
     - 1,003,782
     - 2.347 / 0.281
     - every check of the partial run and the own checks passed (record run: run r25)

The third and fourth rows differ from the fifth far more than their netlists do. With 199 small
gates the region trees carried many short groups, each balanced by a chain in front of its root,
the routed skew grew, and the timing ECO then bought 1,285 buffers (11,563 um2) to reach its
margin. With eight bits as the floor the ECO resized 55 cells and added none.

Release 1.5's revision C beside release 1.4's
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r22)
     - release 1.5
   * - power at the workload (mW)
     - 33.95
     - 18.52
   * - clock tree / sequential / combinational / macros (mW)
     - 8.18 / 18.37 / 2.04 / 5.37
     - 5.83 / 6.33 / 1.53 / 4.84
   * - internal / switching / leakage (mW)
     - 27.20 / 6.74 / 0.016
     - 14.48 / 4.03 / 0.016
   * - store wrappers, each (mW)
     - 2.51 to 2.53
     - 1.80 to 1.81
   * - bank wrappers, each (mW)
     - 0.98 to 0.99
     - 0.17 to 0.19
   * - row reader / lane crossbar / AHB registers / bit collection (mW)
     - 2.20 / 2.09 / 1.78 / 1.46
     - 0.90 / 0.90 / 0.27 / 0.79
   * - clock tree: leaf buffers, cells and nets (mW)
     - 1.81 and 3.56
     - 0.87 and 1.23
   * - clock tree: gates and copies (cells)
     - 113 and 36
     - 167 and 130
   * - clock tree: balancing cells (cells, mW with their nets)
     - 250, 0.75
     - 428, 1.38
   * - register clock pins with an edge in an average cycle
     - 3,412 of 10,569
     - 993 of 10,580
   * - standard cells / cell area (um2)
     - 44,811 / 1,010,710
     - 43,618 / 1,003,782
   * - clock tree buffers / clock gates / hold buffers / repair buffers
     - 2,448 / 149 / 315 / 3,527
     - 2,672 / 297 / 12 / 2,990
   * - utilization
     - 51.7%
     - 51.6%
   * - setup / hold, worst over modes and corners (ns)
     - +0.721 / +0.052
     - +0.785 / +0.051
   * - insertion delay / skew, slow (ns)
     - 2.246 / 0.273
     - 2.347 / 0.281
   * - insertion delay / skew, fast (ns)
     - 1.126 / 0.228
     - 1.184 / 0.267
   * - wire (mm)
     - 4,040
     - 3,907
   * - power over one subframe at the field's spacing (mW, ``make field-power``, no bar)
     - 23.06 (clock 7.92, registers 14.74)
     - 8.35 (clock 5.10, registers 2.95)

At the field's spacing, twelve symbols 8,214 cycles apart over 115,000 cycles, the block idles
most of the time, and the gates save more: 64% against 46% at the workload. That figure is
``make field-power`` on each release's final layout (release 1.4's from the release run's build
of ``544655e``, with ``FIELD_SRC`` the ID copy; release 1.5's with the power copy), from a
simulation of the final netlist without cell delays and the typical extraction; the SRAMs'
outputs and the registers behind them (0.6% of the pins) carry no activity in it.

The balancing cells rose because each inferred gate is a group of its own, and the SRAM branches
carry delay cells for their ungated pins; they cost 1.4 mW, the largest clock line left. The
insertion delay misses the 2.2 ns aim by 0.15 ns within the 2.7 ns limit. The previous layout,
with the same netlist and other pins, read 2.529 ns with a launch register latest, so the figure
moves by 0.2 ns between placements of one netlist.

Not done, or weak
-----------------

- No step removes hold buffers. The layout has 12 of them (87 um2), 10 of which sit on paths that
  would keep +0.030 ns without them (fast corner, functional mode only). Their number moved from
  30 to 131 between layouts of nearly the same netlist, so it follows the placement more than
  any lever.
- The store's three SRAMs draw 4.3 mW in sign-off's model, and counted accesses would cost 14.7
  mW at the Liberty's energies. Sign-off prices the macro from its enables' duty, so that figure
  is the one the bar reads.
- The walker's idle term, the stream writers' enables and the inferred gates were judged on the
  workload alone; the field spacing's idle share is larger.
- The mutant that holds an output register's gate open is release 1.4's logic; sign-off's draw on
  the power copy did not pick it, and only the wrapper bench's forced ``A_DOUT`` case kills it.

Commands: ``make power-analysis POWER_SIGNOFF=build/so_check4 ACCESS_SRC=build/power/src`` for
the table above, ``make own-checks-revc`` for the clock figures, and ``signoff run
signoff/rdm_revc.toml --only ...`` for the partial runs.
