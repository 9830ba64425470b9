r17: the ACK/RI pass made fast enough for symbols back to back, as a functional ECO
===================================================================================

Release 1.1 collected a subframe with full ACK and RI vectors within one symbol period only if
symbol 11 came a symbol period after symbol 10 (review finding R24). The ``uci_burst`` test,
which sends the symbols back to back, failed at 9,242 cycles (16QAM, 25 PRBs,
Q'_ACK = Q'_RI = 1,200) and 10,012 cycles (64QAM, 20 PRBs, 960 each) after the last beat. This
run record covers the cause, the RTL change, the ECO that puts it into release 1.1's layout,
and the timer correlation that set the ECO's margin.

Cause
-----

A probe bound into the row reader counted every cycle of the pass from ``uci_start`` to
``uci_pass_done`` in Verilator, on ``uci_burst`` and ``uci_max`` with the released RTL. Each row
of a vector is one store read of Qm words (two store cycles), and the pass launched that read
only once the previous row had been sent, then sent the row one LLR pair a cycle. The read and
the emission ran one after the other, and the emission at half the port's rate:

.. list-table::
   :header-rows: 1

   * - cycles per row
     - 16QAM (600 rows)
     - 64QAM (480 rows)
   * - launch, which waits for the previous row to be sent
     - 1
     - 1
   * - request taken by the store
     - 1
     - 1
   * - read in flight
     - 3
     - 3
   * - capture
     - 1
     - 1
   * - emission, one LLR pair a cycle (2 Qm)
     - 8
     - 12
   * - per row
     - 14, 8,400 in all
     - 18, 8,640 in all
   * - held while data reads go first
     - 1,520
     - 2,159
   * - slot busy with a data read, vector setup, store busy with a write, end
     - 9
     - 12
   * - ``uci_start`` to ``uci_pass_done``
     - 9,929
     - 10,811

The pass shares the store's single read slot with the data pass, whose reads go first, so
while the data pass reads the ACK/RI pass waits (1,520 and 2,159 cycles here). ``uci_tready``
and the output FIFO stalled nothing. The testbench counts from symbol 10 being stored to the
last beat at the port, which is these totals plus about 7 cycles of pipeline.

Change
------

The row reader now moves a captured row into a second row buffer and sends it a whole beat a
cycle (a full row has 4 Qm LLRs, so beats never cross rows, and a vector's last beat is padded
as before), and it launches the next row's read as soon as one of the two buffers will be free.
The data pass, its priority at the store, the beats' order, tags and padding, and the port
protocol are as released. A first version loaded the second buffer through a new clock gate;
since the ECO must keep the released clock gates, the buffer loads by enable instead. A row now
takes 5 cycles at 16QAM (the read's round trip) and 6 at 64QAM (the port). Synthesized, the
patched RTL has 34,732 standard cells against 34,347, and the row reader 137 registers more and
16 fewer.

The patched bench (``designs/rdm_uci.json``) runs the released runs, with ``uci_burst`` in the
place of ``uci_max``: the ``uci_burst`` run runs the ``uci_max`` test first and then both
back-to-back cases, the backpressure cases, an abandon in mid-pass and vectors of users 4 to 7,
since sign-off takes twelve runs at most. It fails either back-to-back case over 8,200 cycles and
prints ``FIGURE uci_burst_cycles`` for the worse one. Against the released RTL it failed as it
should (9,242 and 10,012 cycles). Figures of sign-off's bench on the patched copy, from the last
beat to ``dec_ready``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1
     - release 1.2
   * - ``workload`` (bound 2,600)
     - 1,904
     - 1,904
   * - ``uci_max``: 16QAM and 64QAM, full vectors, symbols one period apart
     - 1,626 and 2,508
     - 1,548 and 2,200
   * - ``uci_burst``: the same, symbols back to back (bound 8,200)
     - 9,242 and 10,012, run by hand
     - 3,802 and 3,995
   * - ``uci_tready`` held low from symbol 10 to the last beat, to 3,000 cycles after it, and
       low at random
     - not run
     - 4,511, 5,983 and 4,537; each within the time with ``uci_tready`` high plus the cycles
       that beats waited at the port
   * - every other run
     - unchanged
     - unchanged but ``errors`` (502 to 459)
   * - worst of every run (``bench_max_collect_cycles``, bound 8,200)
     - 4,703 (``corners``)
     - 5,983 (the second backpressure case)

With ``uci_tready`` high and nothing else at the store, the pass sends a 16QAM row's four
beats in five cycles and a 64QAM row's six in six, which the bench checks. With the symbols
back to back it waits while the data pass reads, so its last beat leaves 4,692 (16QAM) and
5,065 (64QAM) cycles after symbol 10. Sign-off's coverage on the patched copy reads 99.9% of
lines and 99.9% of branches, and the mutant draw, which takes mutants in the changed pass
(``emit_final``, ``move``, ``beat``, all caught), 90% and 85%. The unit benches of the row
reader and the ACK/RI output check beats in consecutive cycles and vectors of every modulation;
all 16 unit benches of the patched copy pass (``make uci-unit``).

The ECO
-------

The patched copy synthesizes to a netlist that differs from release 1.1's far beyond the row
reader: a trial change that added one register redrew 18,121 cells by structure, and registers
of the AHB slave, whose RTL did not change, had new cones. So ``scripts/eco_cones.py`` matches
nets by what they compute. Equal structural signatures match outright, equal simulation words
over 4,096 random values of the leaves are proved equal by z3 first, and matches that the
solver refutes are dropped and the cones built again. On the real patch:

.. code-block:: text

   cones, attempt 1: 663 new cells, 62 matches by word, 23 refuted
   cones, attempt 2: 715 new cells, 89 matches by word, 16 refuted
   cones, attempt 3: 757 new cells, 83 matches by word, 0 refuted
   cones: 79 changed inputs on 79 cells, 757 new logic cells, 137 registers added, 16 removed;
   4298 inputs and 83 nets proved equal

The first layouts of the ECO showed what the stages had to do:

- Setup first missed by 1.30 ns after repair. The cones' cells sat at the mean of every pin of
  their nets, so a cell on a wide net was drawn far from its chain; each net now pulls once, from
  its centre. Synthesis's buffers in the new cones had also been dropped as transparent, so a
  ``o21ai_1`` drove five far loads; they are now copied like any cell. Repair with
  ``-few_cells`` then resized 31 cells and left -0.048 ns. With every released cell dont_touch
  the whole repair works on the ECO's cells alone: 242 buffers and 19 resizes, +0.777 ns on the
  flow's timer.
- The clock tree took eight tries. Copies of the nearest leaf on any parent with room gave
  0.97 ns of skew, because a net that feeds a clock gate counted as a leaf and the new leaves
  stacked on one branch. Choosing parents by depth, then by arrival, moved the miss around
  (0.64 to 0.79 ns). New leaves under new branch buffers beside the planned branches gave
  2.541 ns of insertion and 0.520 ns of skew, but sign-off read 158.65 ps of clock slew (limit
  150 ps) at a leaf whose registers spread over several hundred um, and counted a planned leaf
  whose registers all went as removed. New leaves now take registers within 120 um, planned
  leaves left empty take new registers first, and the own check reads 2.549 ns and 0.528 ns at
  the slow corner.
- Sign-off read hold at +0.027 ns on scan hops between new registers, where the flow read
  +0.039 ns: the new registers had been created with plain brackets in their names, so the
  extraction's names did not match them and their nets were timed without parasitics. They now
  keep escaped names, as the released registers do.

Run r17 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 757ef57, in
the project's usual folder. It built release 1.1's revision A (its final DEF sha256
27ea0e1eee56, release 1.1's), the ECO on it (317562556e96) and revision B on the ECO
(8000be1d5213), the views of both delivered revisions with their read-back, ran
``signoff run`` on ``signoff/rdm.toml``, ``signoff/rdm_uci.toml`` and ``signoff/rdm_revb.toml``
side by side, five cores each, and the project's own checks on the three layouts. The lock was
compared, and the figures went into ``runs/signoff.csv`` (commit 4f7cbe6).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3752 s
   SIGNOFF PASS rdm: 30 passed; not applicable: frozen, levels, faults, record

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 267 s
           note: clock_tree: frozen.except allows 173 changes
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  rtl          6 of 6 items passed, 935 s
   PASS  drc          3 of 3 items passed, 3621 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rdm_uci: 31 passed; not applicable: levels, faults, record

   PASS  frozen       7 of 7 items passed, 403 s
   PASS  drc          3 of 3 items passed, 3579 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rdm_revb: 31 passed; not applicable: levels, faults, record

   own checks: 9 passed, 0 failed (release 1.1's A); 11 passed, 0 failed (ECO);
   11 passed, 0 failed (revision B)

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
4f7cbe6, which holds the recorded figures, rebuilt the same three layouts and gave SIGNOFF PASS
for all three with the release bars, the lock and the record compared and nothing open. As
sign-off's notes on decks say for a release of over 10,000 cells, its DRC leaves the kit's
extra rules out; run r17 above gave the three layouts their clean result with them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1260 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdm: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       6 of 6 items passed, 455 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdm_uci: 32 passed; not applicable: levels, faults
   PASS  frozen       7 of 7 items passed, 541 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdm_revb: 32 passed; not applicable: levels, faults
   own checks: 9 passed, 0 failed; 11 passed, 0 failed; 11 passed, 0 failed

The ECO against release 1.1's layout, by class (``make check-eco-change``, which also holds the
2,492 tree buffers and gates and the nine SRAMs as placed):

.. list-table::
   :header-rows: 1

   * - class
     - added
     - removed
     - resized or moved
   * - cone cells (logic of the changed registers' inputs)
     - 757
     - 418 (dead synthesized logic)
     - 1 moved
   * - registers
     - 137
     - 16
     - 1 moved
   * - repair of the new nets (buffers of the timing stage, hold buffers)
     - 278
     - 15 (buffers of dead nets)
     - 0
   * - clock tree: new leaves and branches
     - 20
     - 0
     - 0
   * - reset and scan enable trees: new leaves
     - 21
     - 0
     - 0
   * - tie cells
     - 16
     - 0
     - 0
   * - all, against 44,024 standard cells
     - 1,229
     - 449
     - 2 (2.80% added, resized or moved; limit 5%)

Nets: 1,191 new signal nets and 449 gone, 572 signal nets routed again, and of the trees 29
clock nets and 50 reset and scan enable nets with new or lost loads, 17 and 21 of them new.
Sign-off's own count agrees (cells added 1,229, removed 449, resized 0, moved 2, nets rerouted
2,329, ``cells_changed_pct`` 2.80%). Revision B on the ECO changed 1,197 cells (2.67%): 862 added,
78 resized, 257 moved, as in release 1.1.

Before and after, sign-off at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, revision A
     - release 1.2, revision A (ECO)
     - release 1.2, revision B
   * - setup, functional (worst of every corner)
     - +0.632 ns
     - +0.644 ns
     - +0.589 ns
   * - setup, shift
     - +15.13 ns
     - +15.14 ns
     - +15.14 ns
   * - hold, fast corner, both modes
     - +0.041 ns
     - +0.050 ns
     - +0.050 ns
   * - hold, slow corner
     - +0.159 ns
     - +0.159 ns
     - +0.197 ns
   * - insertion delay and skew, own check, slow
     - 2.381 / 0.366 ns
     - 2.549 / 0.528 ns
     - 2.554 / 0.509 ns
   * - insertion delay and skew, own check, fast
     - 1.326 / 0.367 ns
     - 1.330 / 0.368 ns
     - 1.341 / 0.373 ns
   * - clock slew, worst (sign-off)
     - 105.6 ps
     - 137.6 ps
     - 137.6 ps
   * - power at the workload (typical corner), clock tree
     - 33.0 mW, 7.80 mW
     - 33.8 mW, 8.10 mW
     - 34.0 mW, 8.15 mW
   * - placed cells, cell area
     - 44,024, 980,776 um2
     - 44,804, 994,150 um2
     - 45,666, 1,004,768 um2
   * - routed wire
     - 4.204 m
     - 4.301 m
     - 4.535 m
   * - static IR drop
     - 0.069%
     - 0.070%
     - 0.070%

Revision B misses the project's setup aim of +0.6 ns by 11 ps (release 1.1's revision B read
+0.632 ns). Its worst end is ``u_bit_collect.l1_take_a[0]``, whose input net runs 650 um from
a ``nor2_1``; the port ECO rerouted it, and its delay rose from 0.908 ns to 1.471 ns on the
router's timer. The port ECO has no setup round on its extracted wires, which would buffer the
net, and none was added in this release. Sign-off's limit of 0 ns is met.

The functional ECO's stage 1 read -5.934 ns of setup on its extracted wires before the timing
stage: the new cones' cells as synthesized (``o21ai_1`` and ``nor3_1`` driving 0.08 to 0.14 pF
along the store's arbitration into ``vector_left``). The timing stage added 250 buffers and
resized 21 of the ECO's own cells for setup, 4 buffers for slew and 24 for hold, and read
+0.777 ns and +0.040 ns on its final extraction.

Timer correlation
-----------------

Release 1.1's timing ECO kept 0.6 ns of setup in hand because, as run r15 put it, the router's
timer priced weak drivers of long nets too cheaply. Measured end by end on release 1.1's
revision A with sign-off's own parasitics read into the router (``make timer-compare``), that
is not so: the delays of such drivers agree within a picosecond (an ``xnor2_1`` driving
134.6 fF: 1.4204 ns against 1.4212 ns). The gap has three other causes. The constraints choose
the reference register of the port budgets once, before the parasitics are read, where sign-off
chooses it at each corner on the extracted wires (0.129 ns at ``uci_tdata[1]``). The router
times an output's reference pin as a capture clock (``scan_out[6]`` 0.293 ns worse). And its
joint-input model times two inputs of one gate carrying one signal as switching together
(27 ps on an ``o21ai_1``). ``flow/rdm_uci/timer.tcl`` and the ECO stages' hooks set these as
sign-off does:

.. list-table::
   :header-rows: 1

   * - router minus sign-off, worst 200 ends (ns)
     - worst end, sign-off / router
     - range
     - within 5 ps
   * - setup, slow, router's own settings
     - 0.6315 / 0.6223
     - -0.293 to +0.129
     - 147
   * - setup, slow, with ``timer.tcl``
     - 0.6315 / 0.6311
     - -0.012 to +0.0004
     - 179
   * - hold, fast, router's own settings
     - 0.0410 / 0.0172
     - -0.0005 to +0.0055
     - 197
   * - hold, fast, with ``timer.tcl``
     - 0.0410 / 0.0406
     - -0.0005 to +0.0003
     - 200

With the timer matched, the margin that the gap justifies is 0.60 ns for setup and 0.05 ns for
hold. A scratch run of release 1.1's timing ECO on the same routed layout with that timer and
margin freed 24 cells and 30 resizes and no measurable power (32.994 mW against 32.999 mW), but
sign-off then read +0.563 ns: the detailed route of the changed nets, not the timer, moved
sign-off's slack by up to 0.06 ns at the binding end (``hrdata[3]``, a rerouted ``nand4_1`` from
71.2 to 74.1 fF). With 0.66 ns the same scratch run read +0.647 ns, at 55 cells more than
release 1.1. The functional ECO therefore keeps 0.66 ns of setup and 0.05 ns of hold in hand.
Release 1.1's own stage and its 0.6 ns stay as they are, so that ``make`` rebuilds it.

Wire length by net class and metal density
------------------------------------------

``scripts/wire_classes.py`` splits the routed wire of a final DEF by net class and holds the
total to sign-off's recorded wire length. Release 1.0's layouts were read from old sign-off
folders (final DEF sha256 3c010c4f082b for revision A, as r13 records):

.. list-table::
   :header-rows: 1

   * - class (mm)
     - release 1.0, A
     - release 1.1, A
     - release 1.2, A (ECO)
     - release 1.2, B
   * - clock trees, ``core_clk``
     - 329.0
     - 319.8
     - 324.4
     - 324.5
   * - clock trees, ``fab_clk``
     - 48.7
     - 53.1
     - 53.1
     - 53.1
   * - reset trees
     - 64.9
     - 94.8
     - 95.3
     - 95.3
   * - scan enable tree
     - 154.5
     - 195.4
     - 202.9
     - 203.0
   * - signal nets
     - 3,217.2
     - 3,540.6
     - 3,625.3
     - 3,859.3
   * - total
     - 3,814.4
     - 4,203.7
     - 4,301.1
     - 4,535.1

Of release 1.1's growth of 389 mm, 323 mm is signal wire (179 mm of it on Metal5), 41 mm the
scan enable tree and 30 mm the reset trees, both of which release 1.0 left to repair chains,
and the clock trees lost 5 mm. The ECO adds 97 mm, 85 mm of it signal wire.
``scripts/metal_density.py`` measures each layer of a final GDS in the kit's 800 um windows; the
integration notes give the figures of release 1.2 and the top level's fill duties. On
release 1.1's revision A the kit's own density deck (``run_drc.py --density_only``) gave the
same global figures and flagged the same windows. ``make test-metal-density`` and
``make test-wire-classes`` show both scripts failing on a cut-off GDS, a GDS without TopMetal2,
a cut-off DEF and a total 1 mm off the record.

Not run or left open
--------------------

- The DRC of the three layouts ran with the kit's extra rules in this run; the release run,
  as sign-off's notes on decks say for a release of over 10,000 cells, leaves them out.
- The ECO's clock branches were found by trial, eight attempts in this run, and skew stands
  at 0.528 ns at the slow corner, nearer the 0.6 ns limit than release 1.1's 0.366 ns.
- The correlation's margin of 0.66 ns rests on one scratch run; a second ECO round that
  re-extracts after the route and repairs the few ends below the aim was not tried.
- ``timer.tcl`` reads the router's ``report_arrival`` text and the comparison reads sign-off's
  internal ``sta.tsv``; either fails loudly if its format changes. Output setup at the fast
  corner and output hold at the slow corner still read up to about 1.3 ns better in the router
  than in sign-off; neither binds here.
- Six mutants survive the patched draw: numbers 4, 29, 30, 90, 94 and 96. They are release
  1.1's survivors 4, 29, 30, 90, 93 and 95, the same changes with the reasons of
  ``runs/bench_coverage_mutants.rst``. Number 96 lies in the changed pass and was read again:
  only a launch in the cycle of an abandon or of the pass's end could change ``meta_symbols``,
  an abandon cancels that launch's read, no launch comes with the pass's end, and the next pass
  loads it at its first launch.
- The scratch layout with copied clock gates (R38) was judged by ``equiv`` and ``rtl`` alone;
  its timing and insertion delay were not measured.
- The top-level backpressure bound does not catch a design whose data pass waits while the
  ACK/RI stream is held (a probe of that kind read 8,117 cycles against a bound of 8,284); the
  row reader's unit bench does.
- Review draws of mutants confined to the row reader (a scratch configuration that keeps every
  other module, not a sign-off configuration) put 27 mutants in the changed pass and its launch
  and capture logic: 24 caught and 3 proved equivalent. They led to the ACK/RI rate check,
  the vectors of users 4 to 7 and the abandons in mid-pass. Their survivors lie in unchanged
  code and are overwritten or reloaded before use.
- ``make bench`` runs release 1.1's twelve runs on the released sources; the patched bench runs
  in sign-off and in CI on ``signoff/rdm_uci.toml``.
