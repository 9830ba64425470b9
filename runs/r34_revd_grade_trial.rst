r34: revision D at 122.88 MHz, the trial before sign-off
=========================================================

The trial of release 1.8, made before any sign-off run on the working build of main at commits
6b28b77 to 7fc218e (the constraints with ``CORE_PERIOD_NS``, the grade's configuration and
design description as committed there). The build's layouts are release 1.7's: revision D was
rebuilt from synthesis with the changed constraints, and its final DEF has run r33's hash
(``9adea958...``), so the figures below are those of the GDS that serves both grades.

The locked bench at 8.138 ns
----------------------------

``signoff run signoff/rdm_revd_fast.toml --only lock,design,bench,coverage,mutants`` on the C1
copy with the grade's design description, ``core_clk`` at 8.138 ns against ``fab_clk``'s 10 ns:
lock, design and the twelve runs of the bench passed, coverage 99.9% of lines and branches, and
the mutants 93% (28 of 30) and 85% (17 of 20), in 364 s on six cores. The survivors are 4, 30,
91, 95 and 97, the same five as on the C1 copy at 115 MHz (run r29). The bench's figures at the
grade equal those at 115 MHz: the sustained workload collected in 1,904 cycles (bar 2,600), the
longest collection 5,983 cycles (bar 8,200), and a burst of ACK/RI vectors 3,995 cycles (bar
8,200).

A sign-off run of the grade without the DRC decks
-------------------------------------------------

``signoff run signoff/rdm_revd_fast.toml --only function,logic,layout,timing,goals`` on the same
build: SIGNOFF PARTIAL, 26 checks passed and none failed (frozen N/A; lock, drc, lvs, rebuilt,
levels, faults and record not run), in 639 s on ten cores. The gate-level runs passed on the
synthesized and final netlists from three random starts and from all ones.

.. code-block:: text

   setup, functional, slow / typical / fast   +0.285 / +1.945 / +2.614 ns
   hold, functional, fast                     +0.056 ns
   setup / hold, shift                        +15.675 / +0.056 ns
   recovery, core_rst_n, slow                 +1.724 ns
   period_core_clk_ns                         8.138 (at most 8.138)
   power at the workload, typical             20.14 mW (at most 21.7): clock 6.50, macros 5.17
   cell area                                  1,005,107 um2 (at most 1,009,786)
   IR drop                                    0.137%
   clock latency / skew (sign-off's figures)  2.233 / 0.395 ns

Revision D at 115 MHz read +0.842 ns of setup and 18.92 mW (run r32). The power rises by 1.22 mW,
6.5%, against the 6.9% of the clock ratio, since ``fab_clk``'s part does not scale.

The decoder port's bound
------------------------

Sign-off's items give no bound for a port, so each configuration of revision D carries a planted
fault, ``tests/faults/dec_input_budget.patch``, which gives the decoder inputs 0.3 ns less
outside the block (4.0 ns). ``signoff run signoff/rdm_revd_fast.toml --only sdc,faults``: the
run's own sdc check passed (21 of 21), and the fault's copy failed it with

.. code-block:: text

   fail input_delay/func: dec_rd_addr[0], dec_rd_addr[1], dec_rd_addr[2] and 9 more: [0, 4] ns
   against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.3)

so the grade's 4.3 ns entry binds, where the block's 3.5 ns entry would have passed 4.0 ns. The
faults check passed (1 of 1, 472 s); the run's verdict was SIGNOFF PARTIAL, 2 passed, in 680 s.

Path classes at both periods
----------------------------

``make revd-grade-timing`` times revision D's final layout on the project's extraction in the
router, as the setup round times it, in each mode at 8.695 and at 8.138 ns, one session each (26
s in all). The tables below are its output (``build/revd/final/grade/table_*.rst``), written by
``scripts/grade_table.py``. "Zero at period" is the core period at which the class's worst setup
slack reaches zero on the line through both readings. The worst setup of the functional mode,
+0.842 and +0.285 ns, and its worst hold, +0.056 ns, equal sign-off's within 1 ps.

Mode func: core_clk at 8.695 ns and at 8.138 ns; setup at the slow corner, hold at the fast corner, ns

.. list-table::
   :header-rows: 1

   * - class
     - setup at 8.695
     - setup at 8.138
     - change
     - zero at period
     - against +0.6 aim
     - hold at 8.695
     - hold at 8.138
   * - SRAM read into its capture register
     - +0.842
     - +0.285
     - -0.557
     - 7.853
     - -0.315
     - +2.188
     - +2.188
   * - half period into the falling-edge launch registers
     - +1.281
     - +1.003
     - -0.278
     - 6.133
     - meets
     - +4.404
     - +4.126
   * - half period into the launch gates
     - +1.038
     - +0.759
     - -0.279
     - 6.620
     - meets
     - +4.713
     - +4.434
   * - launch registers into the SRAMs
     - +1.940
     - +1.662
     - -0.278
     - 4.815
     - meets
     - +3.918
     - +3.640
   * - LLR stream inputs
     - +2.729
     - +2.172
     - -0.557
     - 5.966
     - meets
     - +0.211
     - +0.211
   * - LLR stream output (ready)
     - +3.131
     - +2.575
     - -0.557
     - 5.563
     - meets
     - +0.359
     - +0.359
   * - ACK/RI stream input (ready)
     - +1.916
     - +1.359
     - -0.557
     - 6.779
     - meets
     - +0.109
     - +0.109
   * - ACK/RI stream outputs
     - +3.414
     - +2.857
     - -0.557
     - 5.281
     - meets
     - +0.208
     - +0.208
   * - decoder port inputs
     - +1.556
     - +0.999
     - -0.557
     - 7.139
     - meets
     - +0.237
     - +0.237
   * - decoder port outputs
     - +1.986
     - +1.429
     - -0.557
     - 6.709
     - meets
     - +0.214
     - +0.214
   * - AHB inputs
     - +1.174
     - +1.174
     - 0
     - not set by core_clk
     - meets
     - +0.136
     - +0.136
   * - AHB outputs and interrupt
     - +3.541
     - +3.541
     - 0
     - not set by core_clk
     - meets
     - +0.126
     - +0.126
   * - scan inputs
     - +2.065
     - +1.787
     - -0.279
     - 4.565
     - meets
     - +0.085
     - +0.085
   * - scan outputs
     - +1.688
     - +1.410
     - -0.278
     - 5.318
     - meets
     - +0.314
     - +0.314
   * - core reset port
     - +2.281
     - +1.724
     - -0.557
     - 6.414
     - meets
     - none
     - none
   * - fabric reset port
     - +3.392
     - +3.392
     - 0
     - not set by core_clk
     - meets
     - none
     - none
   * - crossings, core_clk to fab_clk
     - +5.953
     - +5.396
     - -0.557
     - 2.742
     - meets
     - none
     - none
   * - crossings, fab_clk to core_clk
     - +7.254
     - +6.697
     - -0.557
     - 1.441
     - meets
     - none
     - none
   * - rest of core_clk
     - +0.908
     - +0.351
     - -0.557
     - 7.787
     - -0.249
     - +0.056
     - +0.056
   * - rest of fab_clk
     - +4.835
     - +4.835
     - 0
     - not set by core_clk
     - meets
     - +0.141
     - +0.141
   * - worst of the mode
     - +0.842
     - +0.285
     - -0.557
     - 7.853
     - -0.315
     - +0.056
     - +0.056

Settling time of the two-flop synchronizers at the slow corner, ns: core_clk 7.867 at 8.695 and 7.310 at 8.138; fab_clk 8.885 and 8.885

Mode shift: core_clk at 40.000 ns and at 40.000 ns; setup at the slow corner, hold at the fast corner, ns

.. list-table::
   :header-rows: 1

   * - class
     - setup at 40.000
     - setup at 40.000
     - change
     - zero at period
     - against +0.6 aim
     - hold at 40.000
     - hold at 40.000
   * - SRAM read into its capture register
     - +32.147
     - +32.147
     - 0
     - not set by core_clk
     - meets
     - +2.188
     - +2.188
   * - half period into the falling-edge launch registers
     - +16.934
     - +16.934
     - 0
     - not set by core_clk
     - meets
     - +20.057
     - +20.057
   * - half period into the launch gates
     - +16.690
     - +16.690
     - 0
     - not set by core_clk
     - meets
     - +20.366
     - +20.366
   * - launch registers into the SRAMs
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - LLR stream inputs
     - +17.534
     - +17.534
     - 0
     - not set by core_clk
     - meets
     - +0.211
     - +0.211
   * - LLR stream output (ready)
     - +18.337
     - +18.337
     - 0
     - not set by core_clk
     - meets
     - +0.359
     - +0.359
   * - ACK/RI stream input (ready)
     - +17.121
     - +17.121
     - 0
     - not set by core_clk
     - meets
     - +0.109
     - +0.109
   * - ACK/RI stream outputs
     - +18.619
     - +18.619
     - 0
     - not set by core_clk
     - meets
     - +0.208
     - +0.208
   * - decoder port inputs
     - +17.161
     - +17.161
     - 0
     - not set by core_clk
     - meets
     - +0.237
     - +0.237
   * - decoder port outputs
     - +17.591
     - +17.591
     - 0
     - not set by core_clk
     - meets
     - +0.214
     - +0.214
   * - AHB inputs
     - +15.674
     - +15.674
     - 0
     - not set by core_clk
     - meets
     - +0.136
     - +0.136
   * - AHB outputs and interrupt
     - +18.041
     - +18.041
     - 0
     - not set by core_clk
     - meets
     - +0.126
     - +0.126
   * - scan inputs
     - +17.718
     - +17.718
     - 0
     - not set by core_clk
     - meets
     - +0.085
     - +0.085
   * - scan outputs
     - +17.341
     - +17.341
     - 0
     - not set by core_clk
     - meets
     - +0.314
     - +0.314
   * - core reset port
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - fabric reset port
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - crossings, core_clk to fab_clk
     - +37.258
     - +37.258
     - 0
     - not set by core_clk
     - meets
     - none
     - none
   * - crossings, fab_clk to core_clk
     - +38.559
     - +38.559
     - 0
     - not set by core_clk
     - meets
     - none
     - none
   * - rest of core_clk
     - +18.002
     - +18.002
     - 0
     - not set by core_clk
     - meets
     - +0.056
     - +0.056
   * - rest of fab_clk
     - +34.835
     - +34.835
     - 0
     - not set by core_clk
     - meets
     - +0.141
     - +0.141
   * - worst of the mode
     - +15.674
     - +15.674
     - 0
     - not set by core_clk
     - meets
     - +0.056
     - +0.056

Settling time of the two-flop synchronizers at the slow corner, ns: core_clk 39.172 at 40.000 and 39.172 at 40.000; fab_clk 38.885 and 38.885

Every whole-cycle class lost 0.557 ns and every half-period class 0.279 ns (the table rounds to
0.278 or 0.279), and the fabric's classes did not move, as the plan expected. No class fell
below the plan's +0.285 ns. In shift mode nothing moves: both clocks run at 40 ns whatever the
functional period, and the launch registers reach no SRAM pin in that mode, so that class has no
path.

The grade's constraints for the top level
-----------------------------------------

``make views-revD-fast`` resolved the functional constraints on revision D's layout with
``core_clk`` at 8.138 ns. Against revision D's at 115 MHz they differ only in the clock's
period, the bounds that follow it (``core_rst_n``'s one-period bound and the crossing bounds,
8.138 ns) and the half-period budgets of ``scan_in``, ``scan_out``, ``test_mode`` and
``scan_en`` (4.069 ns, held or unused in functional mode); ``core_rst_n``'s input delay stays
4.3475 ns and the decoder port's 4.3 ns.

Go
--

Revision D's layout meets the grade on every class, so no revision D2 is made and the sign-off
runs (run r35) take release 1.7's layout as it is.
