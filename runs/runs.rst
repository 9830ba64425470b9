Runs
====

One row for each run that decided something. ``signoff.csv`` beside this file holds the
figures of the last whole sign-off run; ``signoff run --record`` writes it. Timing is at the slow corner with 5% OCV and the
specification's uncertainty, in functional mode unless a row says otherwise. Each row names the
commit that it ran and its record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - record
   * - r01 first placement
     - bf6363b
     - detailed placement
     - -1.916
     - -6.608
     - +0.109 (ideal clocks)
     - not routed
     - not routed
     - 38,136 synthesized cells
     - 59.3%
     - r01_first_place.rst
   * - r02 chain heads timed from the falling edge
     - 05fba4c
     - detailed placement
     - +0.57
     - 0
     - +0.41 (ideal clocks)
     - not routed
     - not routed
     - 41,069 placed instances
     - 57%
     - r02_chain_heads.rst
   * - r03 first route and GDS
     - a411d43
     - GDS
     - +0.979
     - 0
     - +0.080 (fast corner)
     - 0
     - 0 router markers
     - 1.036 mm2
     - 59.8%
     - r03_first_route.rst
   * - r04 outline for 52%
     - fde93af
     - GDS, then sign-off (stopped in DRC)
     - +0.635
     - 0
     - +0.087 (fast corner)
     - 0
     - 0 router markers
     - 1.038 mm2
     - 51.9%
     - r04_outline.rst
   * - r05 register names for the RTL comparison
     - 3d6cb62
     - GDS, sign-off rtl
     - +0.196
     - 0
     - +0.085 (fast corner)
     - 0
     - 0 router markers
     - 1.04 mm2
     - 52%
     - r05_rtl_names.rst
   * - r06 margins, tie cells and hold ECO
     - 3944f47
     - GDS, sign-off slack and electrical
     - +0.994
     - 0
     - +0.101 (fast corner)
     - 0
     - 0 router markers
     - 1.05 mm2
     - 51.6%
     - r06_hold_eco.rst
   * - r07 whole sign-off, revision A
     - 3944f47
     - SIGNOFF PASS
     - +0.909
     - 0
     - +0.094 (fast corner)
     - 0
     - 0
     - 1,032,219 um2
     - 51.7%
     - r07_signoff.rst
   * - r08 array reads in range, bit collection's names kept
     - b7b999d
     - GDS, sign-off slack and electrical
     - +0.011 (recovery)
     - 0
     - +0.078 (fast corner)
     - 0
     - not run
     - 736,521 um2 synthesized
     - not measured
     - r08_rtl_names.rst
   * - r09 worst legal collection loads, full ACK/RI vectors
     - 01c9432
     - testbench (sign-off design, bench, coverage, mutants)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r09_collect_corners.rst
   * - r10-6 flow's own extraction, chains by clock net, hold repair below the margin
     - 9ad89e9
     - GDS, sign-off slack, electrical and clocks
     - +0.449
     - 0
     - +0.056 (fast corner)
     - 0
     - 0 router markers
     - 1.013 mm2
     - 51.3%
     - r10_extraction.rst, r11_cell_classes.rst
   * - r12 revision B on the layout of r07
     - ad7d727
     - GDS, sign-off groups but drc, power and function
     - +0.832
     - 0
     - +0.092 (fast corner)
     - 0
     - 0 router markers
     - 907 cells changed (1.98%)
     - 
     - r12_revision_b.rst
   * - views of both revisions, read back
     - 8510527
     - views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - views.rst
   * - r13 whole sign-off of revisions A and B, second RTL freeze
     - f2cc437
     - SIGNOFF PASS, both revisions
     - +0.249 (A), +0.248 (B)
     - 0
     - +0.030 (fast corner)
     - 0
     - 0, main and extra rules
     - 1,017,187 um2 (A), 1,024,107 um2 (B)
     - 51.4% (A), 51.5% (B)
     - r13_release.rst
   * - r13 release run, both revisions
     - ea18ace
     - SIGNOFF PASS with the release bars, both revisions
     - +0.249 (A), +0.248 (B)
     - 0
     - +0.030 (fast corner)
     - 0
     - 0, main rules only (a release leaves the extra rules out, r13 ran them)
     - as r13
     - as r13
     - r13_release.rst
   * - views in scan shift mode, both revisions, on the layouts of r13
     - 58c3687
     - views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - views_shift.rst
   * - r14 planned clock tree, attempts a to d (revision A)
     - d1613e9 to 9745567
     - routed, own clock check
     - +0.632 (attempt d, partial sign-off)
     - 0
     - +0.041 (fast corner)
     - 0
     - not run
     - 980,776
     - 50.6%
     - r14_clock_tree.rst
   * - r15 reset and scan enable trees, repair by step (revision A, partial sign-off runs)
     - d1613e9 to 9745567
     - routed; slack, clocks, electrical, power
     - +1.084 to +0.632
     - 0
     - +0.004 to +0.041 (fast corner)
     - 0
     - not run
     - 980,776 (final)
     - 50.6%
     - r15_resets_repair.rst
   * - r16 whole sign-off of release 1.1, revisions A and B
     - 9745567
     - SIGNOFF PASS, both revisions, own checks pass
     - +0.632 (A), +0.540 (B)
     - 0
     - +0.041 (A), +0.024 (B), fast corner
     - 0
     - 0, main and extra rules
     - 980,776 (A), 988,135 (B)
     - 50.6% (A), 50.7% (B)
     - r16_release_1_1.rst
   * - r17 functional ECO of release 1.2, with release 1.1's revision A and revision B
     - 757ef57
     - SIGNOFF PASS, three configurations, own checks pass
     - +0.632 (1.1 A), +0.644 (ECO), +0.589 (B)
     - 0
     - +0.041 (1.1 A), +0.050 (ECO), +0.050 (B), fast corner
     - 0
     - 0, main and extra rules
     - 980,776 (1.1 A), 994,150 (ECO), 1,004,768 (B)
     - 50.6% (1.1 A), 50.9% (ECO), 51.1% (B)
     - r17_uci_eco.rst
   * - r18 revision B's setup round after the port ECO (partial sign-off runs)
     - d9a3431
     - routed; timing, parasitics, frozen, equivalence, placement, routing, antennas
     - +0.671 (B)
     - 0
     - +0.050 (B, fast corner)
     - not read; 0 router violations
     - not run
     - 1,004,809 (B)
     - 51.1% (B)
     - r18_revb_round.rst
   * - r19 spare cells and the ID register's revision as a metal-only ECO, with revision B on it; sign-off run on a clean checkout (spares configuration again alone after an out-of-memory kill)
     - c2b0765, record e4449e6
     - SIGNOFF PASS for the spares layout, revision A (ID change) and revision B; own checks 14 of 14 on each; release run on 3a1ca40: SIGNOFF PASS for all three, record compared, nothing open
     - +0.644 (spares), +0.635 (A), +0.663 (B)
     - 0
     - +0.050 (spares), +0.050 (A), +0.052 (B)
     - 0
     - 0 (main and extra rules)
     - 1,009,786 (spares, A), 1,020,431 (B)
     - 51.2% (spares, A), 51.4% (B)
     - r19_spares_id.rst
   * - r20 release 1.3's layouts rebuilt on a clean checkout and held by hash
     - 9d99a19
     - the five final DEFs of the chain (no sign-off run)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - as r19
     - as r19
     - r20_release_1_3_hashes.rst
   * - r21 revision C's two SRAM arrangements in trial (rows and columns), to global placement and global route
     - 6b64ac5
     - global route on the placed layouts
     - -0.040 (rows), -3.167 (columns), ideal clocks
     - -0.040 (rows), -413.388 (columns)
     - not timed
     - 424 (rows) and 1,646 (columns) edges over the adjusted capacity, all with free tracks
     - not routed
     - as placed
     - 50.7% (rows, placed)
     - r21_revc_arrangements.rst
   * - r22 revision C: three clock trees, the first sign-off run, the setup round; record and release runs on clean checkouts
     - d6da0af (clock), 6b1d324 (round; record run on a clean checkout), release run on 544655e
     - GDS and sign-off: SIGNOFF PASS for revision C at the record and the release run, own checks 12 of 12 (2 skipped), release 1.3's DEFs equal to their hashes
     - +0.511 (first run), +0.721 (after the round)
     - 0
     - +0.052 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,010,710 (C)
     - 51.7% (C)
     - r22_revc_closure.rst

   * - r23 power analysis of revision C (release 1.4's layout): power by unit, clock level, register group, SRAM access and hold path, waste ranked
     - 38acb36 on run r22's sign-off output (544655e)
     - analysis only, no layout built
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,010,710 (C, as read)
     - 51.7% (C, as read)
     - r23_power_analysis.rst
   * - r24 power recovery of revision C: the power copy, synthesis gating, the SRAM branches' tree, five layouts; partial sign-off runs of the working build
     - 7fa01b4 to d81a0f6
     - GDS; partial sign-off (clocks, slack, power, size, electrical, placement, routing, antenna, IR) passed on the last layout, 18.52 mW
     - +0.785
     - 0
     - +0.051 (fast corner)
     - 0
     - not run (r25)
     - 1,003,782 (C)
     - 51.6% (C)
     - r24_power_recovery.rst
   * - r25 sign-off of release 1.5's revision C: record and release runs on clean checkouts
     - 8da7163 (record run), release run on dbb0ac5
     - GDS and sign-off: SIGNOFF PASS for revision C at the record and the release run, own checks 12 of 12 (2 skipped), release 1.3's DEFs equal to their hashes; 18.52 mW
     - +0.785
     - 0
     - +0.051 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,003,782 (C)
     - 51.6% (C)
     - r25_revc_power_signoff.rst
   * - r26 release 1.5's revision C rebuilt on a clean checkout and held by hash
     - 8658780
     - revision C's final DEF (no sign-off run)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - as r25
     - as r25
     - r26_release_1_5_hash.rst
   * - r27 power handed to the top level: sign-off's total beside the total with the SRAM accesses counted on each revision's RTL copy; C 28.36 mW against sign-off's 18.52 mW (project's estimate), C1 on C's sign-off, A and B not run
     - 71158be on run r25's release output (dbb0ac5)
     - analysis only, no layout built
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,003,782 (C, as read)
     - 51.6% (C, as read)
     - r27_power_handoff.rst
   * - r28 revision C1's change in metal on revision C: trial of its forms, held route kept below Via3, partial sign-off runs of the working build
     - 91841a1 to 93bee1f
     - GDS; partial sign-off (frozen, equiv, rtl, structure, crossings, placement, routing, antenna, grid, macros, slack, clocks, electrical, power, bench, design, lock) passed on the last layout
     - +0.603
     - 0
     - +0.051 (fast corner)
     - 0
     - not run (r29)
     - 1,003,782 (C1)
     - 51.6% (C1)
     - r28_revc1_change.rst
   * - r29 sign-off of release 1.6's revision C1: record and release runs on clean checkouts
     - 93bee1f (record run), release run on 98df55f
     - GDS and sign-off: SIGNOFF PASS for revision C1 at the record and the release run, own checks 15 of 15, every earlier layout equal to its hash; 18.54 mW
     - +0.603
     - 0
     - +0.051 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,003,782 (C1)
     - 51.6% (C1)
     - r29_revc1_signoff.rst
   * - r30 release 1.6's revision C1 rebuilt on a clean checkout and held by hash
     - 6a0f1c1
     - revision C1's final DEF (no sign-off run)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - as r29
     - as r29
     - r30_release_1_6_hash.rst
   * - r31 revision D: trial placement, first tree (no-go) and redesigned trunk (go), closure of cell area and mean clock arrivals; revision B's power-only sign-off run
     - 4f209d8 to 7b691ac
     - GDS; sign-off without the DRC decks passed 29 checks on the final layout, 18.92 mW; revision B 34.03 mW (power only)
     - +0.842
     - 0
     - +0.056 (fast corner)
     - 0
     - not run (r32)
     - 1,005,107 (D)
     - 51.1% (D)
     - r31_revd_trial_trees.rst
   * - r32 sign-off of release 1.7's revision D: record and release runs on clean checkouts
     - 7b691ac (record run), release run on d59170e
     - GDS and sign-off: SIGNOFF PASS for revision D at the record and the release run, own checks 17 of 17 (2 skipped), every earlier layout equal to its hash; 18.92 mW
     - +0.842
     - 0
     - +0.056 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,005,107 (D)
     - 51.1% (D)
     - r32_revd_signoff.rst
   * - r33 release 1.7's revision D rebuilt on a clean checkout and held by hash
     - 9d86527
     - revision D's final DEF (no sign-off run)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - as r32
     - as r32
     - r33_release_1_7_hash.rst
   * - r34 revision D at 122.88 MHz: the locked bench at 8.138 ns, a sign-off run of the grade without the DRC decks, the decoder port's fault, and each path class at both periods
     - 6b28b77 to 7fc218e (working build, D at r33's hash)
     - sign-off without the DRC decks passed 26 checks at the grade; 20.14 mW
     - +0.285 (122.88 MHz), +0.842 (115 MHz)
     - 0
     - +0.056 (fast corner)
     - 0
     - not run (r35)
     - 1,005,107 (D)
     - 51.1% (D)
     - r34_revd_grade_trial.rst
   * - r35 sign-off of release 1.8: revision D at 115 MHz and at 122.88 MHz, record and release runs on clean checkouts
     - 7fc218e (record run), release run on d283b38
     - GDS and sign-off: SIGNOFF PASS for both configurations at the record and the release run, own checks 17 of 17 (2 skipped), every layout equal to its hash; 18.92 and 20.14 mW
     - +0.842 (115 MHz), +0.285 (122.88 MHz)
     - 0
     - +0.056 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,005,107 (D)
     - 51.1% (D)
     - r35_revd_grade_signoff.rst
   * - r36 revision D's mends: the new tests before and after, the review, and revision D laid out anew (clock slew, mean arrivals, cell area)
     - 243237b to 4acbe3b (working build)
     - GDS; on an earlier layout of the run, sign-off without the DRC decks passed 26 checks in each configuration and failed the cell-area goal (193 um2 over); the final layout's round gate, clock and area checks pass
     - +0.689 (115 MHz, round), +0.132 (122.88 MHz)
     - 0
     - +0.050 (fast corner)
     - 0
     - not run (r37)
     - 1,009,354 (D)
     - 51.2% (D)
     - r36_revd_mends.rst
   * - r37 sign-off of release 1.9: revision D with its mends at 115 MHz and at 122.88 MHz, record and release runs on clean checkouts
     - 4acbe3b (record run), release run on d6a3133
     - GDS and sign-off: SIGNOFF PASS for both configurations at the record and the release run; own checks 17 of 18 at the record run (a stale error text in one check, mended) and 18 of 18 at the release run (2 skipped); every earlier layout equal to its hash; 18.63 and 19.83 mW
     - +0.626 (115 MHz), +0.133 (122.88 MHz)
     - 0
     - +0.050 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,009,354 (D)
     - 51.2% (D)
     - r37_revd_mends_signoff.rst
   * - r38 collection from symbol 11: where release 1.9 spent its time, tries on copies, the review's probes, and revision D laid out anew with the timing ECO's area recovery
     - ebc763a to a0b24bd (working build)
     - GDS; sign-off's function, slack, electrical and placement checks on the layouts of the run
     - +0.676 (115 MHz), +0.119 (122.88 MHz)
     - 0
     - +0.047 (fast corner)
     - 0
     - not run (r39)
     - 1,003,980 (D; 1,010,454 before the recovery)
     - 51.1% (D)
     - r38_collection.rst
   * - r39 sign-off of release 1.10: revision D with its data pass from symbol 11 at 115 MHz and at 122.88 MHz, record run on a clean checkout
     - 42f3edd
     - GDS and sign-off: SIGNOFF OPEN for both configurations, 30 passed each, the workload's collection goal open at 4,020 cycles (known misses); own checks 19 of 19 (2 skipped); every earlier layout equal to its hash; 18.63 and 19.84 mW
     - +0.676 (115 MHz), +0.119 (122.88 MHz)
     - 0
     - +0.047 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,003,980 (D)
     - 51.1% (D)
     - r39_collection_signoff.rst
   * - r40 combining small repeated blocks: counters on copies, CI, and revision D's first layout of release 1.11's RTL
     - 3268bc3 with release 1.11's patches
     - final layout on a copy, no sign-off; CI 22 of 22
     - +0.713 (115 MHz, flow)
     - 0
     - +0.064 (fast corner, flow)
     - 0
     - not run
     - 1,012,148 (D, over the bar)
     - not read
     - r40_combining.rst
   * - r41 release 1.12: abandonment in a read-back, blocks of two to four passes, revision D laid out anew, record run
     - 9c4ca5e
     - GDS and sign-off: SIGNOFF PASS for both configurations, 30 passed each; the own mean-arrival check failed (+0.100 ns on ``core_clk`` at slow), which release 1.12 did not read
     - +0.194 (115 MHz), +0.146 (122.88 MHz)
     - 0
     - +0.051 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,003,133 (D)
     - 51.1% (D)
     - r41_repeat_signoff.rst
   * - r42 release 1.13: long blocks keep their column passes, the full-stream and long-block subframes in the workload run, clock roots chosen against revision B, revision D laid out anew, record run
     - 2a45d49
     - GDS and sign-off: SIGNOFF OPEN for both configurations, 29 passed each, the collection goal open at 2,885 cycles (AA4); own checks 21 of 21 (2 skipped); every earlier layout equal to its hash; 19.40 and 20.65 mW
     - +0.640 (115 MHz), +0.157 (122.88 MHz)
     - 0
     - +0.056 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,009,051 (D)
     - 51.2% (D)
     - r42_long_blocks_clock_roots.rst
   * - r43 release 1.14: the full-stream mend in four forms under review, seven trial layouts of revision D
     - 3452127 to caac297
     - detailed route and the round; sign-off's slack, electrical and placement checks on the last four
     - +0.672 (115 MHz), +0.147 (122.88 MHz), last layout
     - 0
     - +0.051 (fast corner), last layout
     - 0
     - not run
     - 1,004,122 to 1,015,050 (D; the last 1,007,397)
     - 51.2% (D)
     - r43_full_streams.rst
   * - r44 words kept for full streams' scratch regions, revision D laid out anew, record run
     - b2eca99
     - GDS and sign-off: SIGNOFF FAIL for both configurations, 29 passed each, the clock-pin slew at the typical corner failed at 153.07 ps on six pins; own checks 22 of 22 (2 skipped); every earlier layout equal to its hash; 19.10 and 20.34 mW
     - +0.672 (115 MHz), +0.147 (122.88 MHz)
     - 0
     - +0.051 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,007,397 (D)
     - 51.2% (D)
     - r44_full_streams_signoff.rst
   * - r45 release 1.14: clock leaves within 300 um of their driver, the round's aims on revision B's layout as it reads D, two trial layouts and the record run
     - 4985b2e
     - GDS and sign-off: SIGNOFF PASS for both configurations, 30 passed each, worst clock pin 106.69 ps at the typical corner; own checks 22 of 22 (2 skipped); every earlier layout equal to its hash; 19.13 and 20.37 mW; two trial layouts before it, and the release run on 15cacee after it (31 passed each, record compared)
     - +0.736 (115 MHz), +0.238 (122.88 MHz)
     - 0
     - +0.055 (fast corner)
     - 0
     - 0 (main and extra rules)
     - 1,008,215 (D)
     - 51.2% (D)
     - r45_clock_leaves_signoff.rst
