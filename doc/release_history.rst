==============================
Crossfield-RDM release history
==============================

Every release is signed off on the layouts that a clean checkout builds. A record run
(``make signoff SIGNOFF_FLAGS=--record``) writes ``runs/signoff.csv``, a commit holds those
figures, and the release run (``SIGNOFF_FLAGS=--release``) on a clean checkout of that commit or a later one compares
its figures against them. Each release stays buildable from its release run's commit, and the
last column names the commit that holds its documents as released. Timing in every table is
at the slow corner (1.08 V, 125 C) with 5% OCV, hold also at the fast corner, in the functional
mode unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - release
     - layouts
     - record run, on a clean checkout of
     - figures recorded at
     - release run, buildable from
     - documents to
   * - 1.14
     - revision D with words kept for the scratch regions of full streams and clock leaves
       within 300 um of their driver, laid out anew and signed off at 115 and 122.88 MHz;
       revisions A, B, C and C1 held by hash
     - r45, 4985b2e
     - 15cacee
     - 15cacee
     - the last commit of release 1.14
   * - 1.13
     - revision D with the long-block rule and clock roots chosen against revision B, laid out
       anew, not signed off (one goal open at 115 and 122.88 MHz); revisions A, B, C and C1 held
       by hash
     - r42, 2a45d49
     - ed38af9
     - none: a release run fails on an open item
     - 160615f
   * - 1.12
     - revision D with release 1.12's mends, laid out anew; sign-off passed at both grades, but
       the project's own mean-arrival check failed, so not signed off
     - r41, 9c4ca5e
     - 89d3c0c
     - none: no release run was made
     - 89d3c0c
   * - 1.10
     - revision D with its data pass from symbol 11, laid out anew, not signed off (one goal
       open at 115 and 122.88 MHz); revisions A, B, C and C1 held by hash
     - r39, 42f3edd
     - 1c9d856
     - none: a release run fails on an open item
     - the last commit of release 1.10
   * - 1.9
     - revision D with two mends of its RTL, laid out anew and signed off at 115 and 122.88 MHz;
       revisions A, B, C and C1 held by hash
     - r37, 4acbe3b
     - 15e5061
     - d6a3133
     - the last commit of release 1.9
   * - 1.8
     - revision D signed off again at 122.88 MHz, the same GDS; revisions A, B, C, C1 and D held
       by hash
     - r35, 7fc218e
     - d283b38
     - d283b38
     - the last commit of release 1.8
   * - 1.7
     - revision D, the C1 copy built anew as revision B's drop-in; revisions A, B, C and C1 held
       by hash
     - r32, 7b691ac
     - d59170e
     - d59170e
     - the last commit of release 1.7
   * - 1.6
     - revision C1, revision C with ``DONE_LOST`` in metal; revisions A, B and C held by hash
     - r29, 93bee1f
     - 98df55f
     - 98df55f
     - 6a0f1c1
   * - 1.5
     - revision C built again from the power copy; release 1.3's layouts held by hash
     - r25, 8da7163
     - dbb0ac5
     - dbb0ac5
     - 8658780
   * - 1.4
     - revision C added; release 1.3's layouts held by hash
     - r22, 6b1d324
     - 544655e
     - 544655e
     - c29af24
   * - 1.3
     - spares layout, revision A with the ID change in metal, revision B on it
     - r19, c2b0765
     - e4449e6
     - 3a1ca40
     - 9d99a19
   * - 1.2
     - revision A with the ACK/RI change as an ECO, revision B on it
     - r17, 757ef57
     - 4f7cbe6
     - 4f7cbe6
     - b50d358
   * - 1.1
     - revision A re-implemented with planned clock, reset and scan enable trees, revision B
       on it
     - r16, 9745567 (A) and 1e96c64 (B)
     - 4d11c63
     - 4d11c63
     - 421325c
   * - 1.0
     - revisions A and B, RTL frozen at b7b999d
     - r13, f2cc437
     - ea18ace
     - ea18ace
     - e84cdd2

Release 1.14
============

Release 1.14 keeps words free for the scratch regions of small repeated blocks when the streams
are nearly full (``eco/rdm_revd_full.patch`` after ``eco/rdm_revd_long.patch``; specification,
Release 1.14), holds the workload run's full-stream subframes to 2,600 cycles, and lays revision
D out anew with clock leaves kept within 300 um of their driver. Revision D is signed off at both
grades: record run r45 on a clean checkout of 4985b2e, recorded at 15cacee, and the release run
on a clean checkout of 15cacee, which rebuilt the same final DEF and compared every figure with
the record (SIGNOFF PASS for both, 31 checks passed each; own checks 22 passed, 2 skipped).
Revisions A, B, C and C1 stay as released and rebuild to their hashes.

- The data pass sizes every block first. Above 872 words a block of at most four rows repeated
  eight times or more without room at the top is named, 32 words that hold no named user are
  kept for its region, and the users that start there wait for the named blocks. The subframes
  of AA4 take 1,345 to 1,678 cycles (up to 2,917 on release 1.13), and ``make
  test-revd-bench-release113`` shows them missing the bound on release 1.13's RTL.
- Three earlier forms of the mend were each shown by a review reading to make full subframes
  slower than release 1.13 and over the bound (AA9 to AA11) and were replaced before the
  layout; the workload run's subframes 37 and 38 and the reviews' cases cover them.
- The setup round tries one stronger root pad as well, feeds the link reset synchronizer's gate
  from ``fab_rst_n``'s tree drive buffer, and the repair after the tree aims at 0.4 ns (run r43).
- The first layout of the mend (run r44) failed sign-off's clock-pin slew at the typical corner
  alone, 153.07 ps on six pins against 150 ps: three row reader gates drove registers across an
  SRAM row over about 1,100 um of wire. A leaf whose registers and driver span more than 300 um
  now gets a level of buffers among its registers (26 leaves), and the worst clock pin reads
  106.69 ps.
- The round now aims each clock's root at revision B's layout read on the round's own
  extraction. Aimed at B's model figures, a trial layout read ``core_clk`` at +0.008 ns in the
  round and +0.063 ns in its models; the record run's models are within 44 ps of revision B's at
  every corner (run r45).

Open at the release:

- The full-stream subframes are collected in a measured bound, on the workload run and the
  reviews' 3,472 subframe runs; a subframe of 9,792 data LLRs takes 2,715 cycles in one order,
  within its bound of one symbol period.
- The cell area is 1,571 um2 under the bar; the timing ECO's buffering moved the trial
  layouts by up to 11,000 um2 (run r43).
- Core clock insertion delay 2.512 ns at the slow corner, 62 ps over the 2.45 ns aim; skew
  0.420 ns, at its aim. ``fab_clk``'s mean is 44 ps later than revision B's at the slow corner.
- Mutants 4 and 32 of revision D's copy survive without a test.
- Release 1.13's other open points stand but for AA4.

Release 1.13
============

Release 1.13 changes revision D's rule for combining long blocks (``eco/rdm_revd_long.patch``
after ``eco/rdm_revd_repeat.patch``; specification, Release 1.13), has its setup round choose the
clock roots against revision B's mean arrivals, and lays revision D out anew. Revision D is not
signed off: the workload run's subframes that fill the streams miss the 2,600-cycle goal at both
grades (review finding AA4). Revisions A, B, C and C1 stay as released and rebuild to their
hashes.

- Release 1.12's layout passed sign-off at both grades but failed the project's own check of
  mean clock arrivals against revision B's, by 100 ps on ``core_clk`` and 71 ps on ``fab_clk`` at
  the slow corner, and was called signed off. The README and this history now say so. The round
  now times every candidate root and keeps the one nearest revision B's (run r42).
- A block of 20 rows or more keeps its column passes. One 16QAM user on 25 PRBs with a full ACK
  vector at K = 1,024 and 1,184 took 2,671 and 2,808 cycles and takes 1,844 and 1,846 (AA5). The
  first form of the rule, keyed on ACK/RI vectors, made a K = 200 block with a two-symbol ACK
  vector miss (AA8), and was replaced before the layout.
- The workload run sends the subframes of AA4, AA5 and AA8 (subframes 30 to 35), and
  ``make test-revd-bench-release112`` shows the first five missing the bound on release 1.12's
  RTL (AA6).

Open at the release:

- Two 64QAM users of K = 6,016 beside QPSK K = 40 users fill 1,020 of each stream's 1,024 words,
  the scratch region does not fit, and the subframe takes up to 2,885 cycles in the workload
  run's orders and 2,917 in the order of release 1.14's subframe 36 (AA4). The workload run holds
  these subframes to one symbol period, and sign-off's collection goal stays open
  (``tb/pending``). Release 1.14 mends it.
- The timing ECO added 1,424 buffers on this netlist, and the cell area is 735 um2 under the
  bar.
- Release 1.12's other open points stand but for AA5, AA6 and the mean arrivals.

Release 1.12
============

Release 1.12 mends two faults of release 1.11's combining on revision D's copy
(``eco/rdm_revd_repeat.patch`` after ``eco/rdm_revd_combine.patch``; specification, Release
1.11 and Release 1.12) and lays revision D out anew. Sign-off passed at both grades, but the
project's own check of mean clock arrivals failed on that layout, so release 1.12 is not signed
off (runs r41 and r42). Release 1.11's
RTL was not laid out as a release of its own: its one trial layout (run r40) was 2,362 um2 over
the cell-area bar. Revisions A, B, C and C1 stay as released and rebuild to their hashes.

- Release 1.11 combines a user's only block that brings four buffers or more in a scratch region
  of stream 0 and walks the sums once, takes the users in the order their symbol 11 is stored,
  lets data reads give way while the ACK/RI pass wants the store's port, and keeps four words in
  the stream writers' queues. The subframes of review findings Z1 and Z2 meet the bound.
- An abandonment between the two groups of a scratch word left the read-back's group state set,
  and the next combined subframe was never collected (review finding AA1). The abandonment now
  clears it. The errors run sweeps the next subframe's first beat over every cycle of a
  read-back.
- Blocks repeated two to four times kept the column passes, and an eight-user subframe of them
  took up to 2,844 cycles (AA2). Blocks of at most four rows are now combined from two passes, a
  user's only block skips the divider, the row reader takes the next user during a read-back's
  last 64 sums, and a user's setup waits for the read-back (AA3): 2,020 to 2,077 cycles, held in
  the workload run. ``make test-revd-bench-release111`` shows the new tests failing on release
  1.11's RTL.
- Revision D's timing ECO repairs the design again after its area recovery, and its round
  repairs on its extraction at a 5% margin, since the recovery had left two pins over their
  capacitance limits (run r41).
- The interface states the outcome of beats that follow a complete subframe (review finding
  Z5, no fault).

Open at the release:

- Legal 14,400-LLR subframes that miss the 2,600-cycle bound, found by the review's own runs
  (AA4, AA5): two large users that fill the streams beside QPSK users of K = 40 (up to 2,883
  cycles), and one 16QAM user on 25 PRBs with K of 1,024 to 1,184 and a full ACK vector (up to
  2,807). The workload run sends neither (AA6).
- ``fab_rst_n`` into ``u_link_reset_core`` keeps +0.194 ns at 115 MHz, under the +0.6 ns aim, and
  at the grade the rest of ``core_clk`` +0.146 ns.
- Mutant 4 (``uci_want`` stuck at 1 in the row reader's rule for data reads) survives without a
  test.
- The bench's twelve runs take 47 to 49 s together, over sign-off's 40 s advice.
- Revision D's counted SRAM power is release 1.10's, not counted again.
- Release 1.10's other open points stand but for the small-block misses (Z1, Z2), Z5 and the
  cell-area margin.

Release 1.10
============

Release 1.10 mends the causes of revision D's misses of the 2,600-cycle bound that the review of
release 1.9 found (Y1 and Y2) and lays revision D out anew. ``eco/rdm_revd_collect.patch`` follows
``eco/rdm_revd.patch`` on revision D's copy (specification, Release 1.10). Revisions A, B, C and
C1 stay as released and rebuild to their hashes; release 1.9's revision D is built at commit
d6a3133. Revision D is not signed off: sign-off's goal on the workload run's collection time
fails on legal subframes of small repeated blocks that still miss the bound (Open).

- The data pass started at the last beat. It now starts at the end of symbol 10 and reads each
  row once its symbol 11 slot is in the store, while symbol 11's blocks come in user order, and
  the next read of a 64QAM or QPSK row waits for the row buffer's third window so that ACK/RI
  reads use the store's port meanwhile. Two users with full ACK and RI vectors take 2,191 and
  2,314 cycles (2,708 and 2,756), the small-block subframes of the review 2,560 and 2,246
  (3,187 and 2,965) with the symbols back to back or a period apart, and the sustained workload
  1,031 (1,904).
- The workload run holds those subframes to 2,600 cycles inside sign-off's runs, with the known
  misses held to one symbol period and judged by sign-off's goal on ``collect_cycles``, a
  gapped one-user subframe that holds the input's last write ahead of the rows read, and the
  two-user subframes held to 2,400 cycles for the window rule. The runs ``uci_heavy`` and
  ``small_blocks`` and ``make revd-bench-misses`` are gone; ``make test-revd-bench-release19``
  shows the six subframes of Y1 and Y2 failing on release 1.9's RTL.
- The new logic took revision D's layout to 1,010,454 um2, 668 over revision A's area. Revision
  D's timing ECO now sizes down the cells whose paths keep slack beyond its margin, which brought
  it to 1,003,980 um2.

The trial (run r38) measured where release 1.9 spent its time after the last beat, tried the
launch rule and the earlier start on copies, and laid the copy out. A reading of the change
(review findings Z1 to Z5) found legal subframes of small blocks that still miss the bound, and
two guards of the change that no run held, which the workload run now holds.

The figures come from run r39, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 42f3edd, which rebuilt revisions A, B, C and C1 to their hashes and ran sign-off on
revision D under both configurations: SIGNOFF OPEN for ``signoff/rdm_revd.toml`` and
``signoff/rdm_revd_fast.toml``, 30 passed each with the kit's DRC deck and its extra rules (862
rules, no marker) and LVS clean, and the goal ``bench_collect_cycles`` open at 4,020 cycles
(``tb/pending``). The project's own checks gave 19 passed, none failed and 2 skipped (no ECO
start), in 102 minutes. Commit 1c9d856 holds the recorded figures. No release run was made,
since ``--release`` fails on an open item. Revision D's final DEF was the same in the working
build and the record run (sha256 2139e6c3...). CI (``.ci/run`` with an empty ``HOME`` on a clean
checkout of 42f3edd) passed 22 of 22 steps in 16 min 34 s, and on 9e3af0c, with the counting of
revision D's SRAM accesses on its own copy, in 17 min 49 s; the later commits are documents only.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - specification
     - revision D at 115 MHz (r39)
     - revision D at 122.88 MHz (r39)
   * - sign-off
     - SIGNOFF PASS
     - OPEN, 30 passed, ``bench_collect_cycles`` open
     - the same
   * - worst setup, hold
     - 0 ns or more (aims +0.6 and +0.03 ns)
     - +0.676, +0.047 ns
     - +0.119, +0.047 ns
   * - scan shift setup
     - 25 MHz
     - +15.29 ns
     - +15.29 ns
   * - power at the workload, typical corner
     - 20.4 mW at most at 115 MHz, 21.7 mW at the grade
     - 18.63 mW
     - 19.84 mW
   * - power with the SRAM accesses counted (project's estimate)
     - no limit
     - 28.45 mW
     - 30.33 mW
   * - standard-cell area
     - 1,009,786 um2 at most
     - 1,003,980 um2
     - the same layout
   * - collection of the workload run, every run, ``uci_burst``
     - 2,600, 8,200 and 8,200 cycles
     - 4,020 (2,560 but for the known misses), 5,983 and 2,611 cycles
     - the same cycles
   * - coverage and mutants
     - 90% and 90%; 85% of 30, 70% of 20
     - 99.9% and 99.7%; 93% and 85%
     - 99.9% and 99.7%; 93% and 85%
   * - core clock insertion delay and skew, own check, slow
     - 2.7 and 0.6 ns at most (aims 2.45 and 0.42 ns)
     - 2.503 / 0.380 ns
     - the same tree
   * - mean clock arrivals against revision B's, models
     - within 50 ps
     - -0.014 to +0.003 ns
     - the same views
   * - static IR drop, worst rail
     - 3%
     - 0.083%
     - 0.088%

Changed from release 1.9: ``eco/rdm_revd_collect.patch`` (``rdm_llr_in``, ``rdm_ctrl``,
``rdm_row_reader`` and their unit benches) and revision D's copy with it; revision D's
testbench patch (the workload run's new subframes, ``bound_subframe``'s spacing, limit, order
and gaps, the runs ``uci_heavy`` and ``small_blocks`` removed); ``make
test-revd-bench-release19`` and the release 1.9 copy; the timing ECO's area recovery, set for
revision D; the power copy's control bench left out of ``revd-unit``; revision D's counted SRAM
power on its own copy over sign-off's power window; the interface's
Sequencing and ``LATE_RELEASE``; ``tb/pending``.

Open at the release:

- Legal 14,400-LLR subframes of small repeated blocks over 2,600 cycles: four QPSK users of K =
  40 on 3 PRBs beside 16QAM and 64QAM users, 3,428 cycles in user order and 4,020 in descending
  order, and the eight-user subframe in descending order, 3,162 (review findings Z1 and Z2;
  ``tb/pending``). Mending them needs bit collection to combine a small block's columns before
  the banks, in 960 registers whose scan flip-flops alone take 60,964 um2, against 5,806 um2
  left under the cell-area bar.
- Core clock insertion delay 2.503 ns on the own clock check, over the 2.45 ns aim.
- At the grade the rest of ``core_clk`` keeps +0.119 ns, 0.48 ns under the aim for later changes.
- Release 1.9's other open points stand but for its misses of Y1 and Y2, its cell-area margin
  and its SRAM counts taken on the C1 copy.

Release 1.9
===========

Release 1.9 mends two faults of revision D's RTL and lays revision D out anew, signed off again
at 115 MHz and at 122.88 MHz. Revision D is now built from its own copy of the RTL, the C1 copy
with ``eco/rdm_revd_bench.patch`` (the testbench's new tests) and ``eco/rdm_revd.patch`` (the
mends), described by ``designs/rdm_revd.json`` (specification, Release 1.9). Revisions A, B, C
and C1 keep both faults, stay as released and rebuild to their hashes; release 1.8's revision D
is built and held by hash at the commits of release 1.8 (d283b38).

- The AHB slave was reset through a two-register synchronizer, so a transfer in the first two
  ``fab_clk`` cycles after ``fab_rst_n`` rose completed with OKAY and had no effect. Revision D's
  slave takes the port itself, since AHB-Lite releases HRESETn on an HCLK edge; the handshakes'
  fabric ends follow, so a commit written at the first edge starts. The constraints time
  ``fab_rst_n`` as a ``fab_clk`` input in revision D (``FAB_RESET_RELEASE``), and the top level
  must release it on an edge (integration notes, Resets).
- With the symbols back to back the ACK/RI rows not read before the last beat followed the whole
  data pass, and a subframe with a full ACK vector took up to 3,622 cycles. In revision D an
  ACK/RI read goes ahead of each data read; the four subframes of the workload run take at most
  2,584 cycles. Two kinds of legal subframe found by the review still take longer (Open).
- The project's clock-tree check extracted at the nominal capacitance; it now measures each
  corner's own extraction (release 1.8's revision D: 2.391 then, 2.486 ns now).
- CI proves revision D's placed netlist, the last netlist of its flow, equal to its RTL, and
  sees the proof fail on three broken copies.

The trial (run r36) showed the new tests failing on the C1 RTL and passing on revision D's copy
at both periods, with the mutants at 93.3% and 85.0%, and laid revision D out anew. A small clock
gate's seven registers 1,070 um apart gave 160 ps of clock slew at the typical corner, over
sign-off's 150 ps, so such gates now move to their registers' centre; the new tree's mean
arrivals called for a ``buf_4`` clock entry in place of release 1.7's root pads; and the logic's
tie cells are shared on the routed layout, which brought the cell area from 193 um2 over the bar
to 432 um2 under it. The design review of the mends (Y1 to Y5) added tests of both resets
released together and of late releases, and found legal subframes over 2,600 cycles (Open).

The figures come from run r37, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 4acbe3b, which rebuilt revisions A, B, C and C1 to their hashes and signed off revision D
under both configurations two at a time: SIGNOFF PASS for ``signoff/rdm_revd.toml`` (115 MHz, 31
passed) and for ``signoff/rdm_revd_fast.toml`` (122.88 MHz, 31 passed), each with the kit's DRC
deck and its extra rules (862 rules, no marker), LVS clean and its decoder fault caught. The
project's own checks on revision D gave 17 passed and one failed, the check of the tests before
the mend, which looked for an error text that the reviewed tests no longer print; both runs
failed on the C1 RTL as they should, and commit d6a3133 mends the text. The run took 92 minutes.
Commit 15e5061 holds the recorded figures. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of d6a3133, gave SIGNOFF PASS for both
configurations (32 passed each, the record compared 18 of 18; the kit's extra DRC rules left
out, as sign-off does at a release of over 10,000 cells) and the own checks with 18 passed and
none failed, in 52 minutes. Revision D's final DEF was the same byte for byte in the working
build and every run (sha256 9c8faccd...18). CI (``.ci/run`` with an empty ``HOME`` on a clean
checkout of d6a3133) passed 22 of 22 steps in 15 min 36 s, revision D's placed netlist proved
against its RTL among them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - specification
     - revision D at 115 MHz (r37)
     - revision D at 122.88 MHz (r37)
   * - worst setup, hold
     - 0 ns or more (aims +0.6 and +0.03 ns)
     - +0.626, +0.050 ns
     - +0.133, +0.050 ns
   * - scan shift setup
     - 25 MHz
     - +15.39 ns
     - +15.39 ns
   * - power at the workload, typical corner
     - 20.4 mW at most at 115 MHz, 21.7 mW at the grade
     - 18.63 mW
     - 19.83 mW
   * - power with the SRAM accesses counted (project's estimate)
     - no limit
     - 28.46 mW
     - 30.34 mW
   * - standard-cell area
     - 1,009,786 um2 at most
     - 1,009,354 um2
     - the same layout
   * - collection of the workload run, every run, ``uci_burst``
     - 2,600, 8,200 and 8,200 cycles
     - 2,584, 5,983 and 2,896 cycles
     - 2,584, 5,983 and 2,896 cycles
   * - coverage and mutants
     - 90% and 90%; 85% of 30, 70% of 20
     - 99.9% and 99.9%; 93% and 85%
     - 99.9% and 99.9%; 93% and 85%
   * - core clock insertion delay and skew, own check, slow
     - 2.7 and 0.6 ns at most (aims 2.45 and 0.42 ns)
     - 2.426 / 0.357 ns
     - the same tree
   * - mean clock arrivals against revision B's, models
     - within 50 ps
     - -0.037 to -0.004 ns
     - the same views

Changed from release 1.8: revision D's own copy (``eco/rdm_revd_bench.patch``,
``eco/rdm_revd.patch``, ``designs/rdm_revd.json``, ``designs/rdm_revd_fast.json`` on it) and its
synthesis; the constraints' ``FAB_RESET_RELEASE``, set by revision D's flow, views and
configurations; the fabric reset's crossing entries, now per revision
(``signoff/rdm.fab_reset.toml``, ``signoff/rdm_revd.common.toml``); sign-off's power window on
the sustained workload; revision D's placement (the AHB slave's reset tree from the port), clock
tree (small gates moved), round (no root pad, ``buf_4`` entry, the logic's tie cells shared); the
clock check at each corner's own extraction; CI with revision D's copy and the proof of its
placed netlist; ``make test-revd-bench-before``, ``make revd-bench-misses``,
``make check-revd-description``; the port arc comparison with arcs added on ``fab_rst_n``; release
1.7's revision D no longer held by ``make signoff``; the interface's statements of the input's
stall at a subframe's start, the 2,600-cycle bound of every legal 14,400-LLR subframe, and the
commit, status, ACK/RI, release and decoder-output behaviours that it had left unstated.

Open at the release:

- Legal 14,400-LLR subframes over 2,600 cycles in revision D: 2,708 and 2,756 cycles with full
  ACK and RI vectors on two users (a second attempt on a copy reached 2,634 and 2,696 and was
  not taken), and 3,187 and 2,965 with small blocks, as in revisions A to C1 (review findings Y1
  and Y2; ``tb/pending``).
- At the grade the rest of ``core_clk`` keeps +0.133 ns, 0.47 ns under the aim for later
  changes; a round at 8.138 ns on a copy reached +0.192 ns.
- The cell area keeps 432 um2 of the bar.
- The timing models carry ``fab_rst_n``'s arcs to ``core_clk`` without the block's exception, and
  sign-off's crossing check takes the AHB slave's reset on its reason.
- A commit at the first edge after an asynchronous release of ``fab_rst_n`` can end as discarded;
  revision D requires the release on an edge (review finding Y5).
- The SRAM access counts for revision D's estimate come from the C1 copy's sustained workload,
  whose reads revision D's mend reorders but does not add to.
- Release 1.8's open points stand, with the grade's margins as above.

Release 1.8
===========

Release 1.8 signs off release 1.7's revision D a second time, with ``core_clk`` at 8.138 ns
(122.88 MHz, four times the 30.72 MHz LTE reference), for the main chip's second product, which
clocks its receive chain there and takes the same block. One GDS serves both grades: revision
D's layout, views and masks are release 1.7's, and its final DEF is held by hash. ``fab_clk``,
scan shift, the uncertainties, the derates, the corners, every port budget in nanoseconds, the
latency and collection bounds in cycles and every layout limit stay (specification, Revision D
at 122.88 MHz; integration notes, Running revision D at 122.88 MHz). The grade's bars are
locked in ``signoff/rdm_revd_fast.limits.toml``: ``core_clk`` at most 8.138 ns, the decoder port
at 4.3 ns, the constraints' period at most 8.138 ns, 21.7 mW at the workload and revision A's
cell area. The testbench, the patches and the design descriptions that were locked stay as they
were; the grade adds a design description of its own, C1's with ``core_clk`` at 8.138 ns.

Before any change to the constraints, revision D was rebuilt on a clean checkout of 9d86527 and
its final DEF equalled release 1.7's byte for byte (run r33, sha256 9adea958...); its hash joined
``make check-chain-starts``, and the check was seen to fail on a moved component. The
constraints then took the core period from the mode's ``CORE_PERIOD_NS`` (8.695 ns unless set)
and the core reset's budget as a time (4.3475 ns at both grades). Every earlier configuration
reads the same values, and revision D rebuilt with the change to the same hash. Revision D's
configuration now lists its locked limits ahead of the block's, so that their decoder entry of
4.3 ns binds, and a planted fault in each configuration shows it (review finding X1).

The trial (run r34) ran the locked bench at 8.138 ns on the C1 copy, with the same cycle counts
and the same five surviving mutants as at 115 MHz, and timed revision D's layout at both periods
by path class: every whole-cycle class lost 0.557 ns and every half-period class 0.279 ns, the
worst slack at the grade was +0.285 ns (an SRAM's read data into its capture register beside the
pins) and the block's period limit 7.853 ns. So the layout meets the grade as it is, and no
revision D2 was made.

The figures come from run r35, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 7fc218e, which rebuilt every layout to its hash and signed off revision D under both
configurations two at a time: SIGNOFF PASS for ``signoff/rdm_revd.toml`` (115 MHz, 31 passed)
and for ``signoff/rdm_revd_fast.toml`` (122.88 MHz, 31 passed), each with the kit's DRC deck and
its extra rules (862 rules, no marker), LVS clean and its decoder fault caught. The project's own
checks on revision D gave 17 passed and none failed (the ECO change check skipped). The run took
106 minutes, 73 of them in the extra DRC rules, which run on one core. Commit d283b38 holds the
recorded figures; revision D's at 115 MHz are unchanged. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of d283b38, gave SIGNOFF PASS for both
configurations (32 passed each, the record compared 17 of 17, nothing open; the kit's extra DRC
rules left out, as sign-off does at a release of over 10,000 cells) and the own checks again, in
38 minutes. Revision D's final DEF was the same byte for byte in every run (sha256
9adea958...6e).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - specification
     - revision D at 115 MHz (r35)
     - revision D at 122.88 MHz (r35)
   * - ``core_clk`` period in the constraints
     - 8.695 ns; 8.138 ns at most at the grade
     - 8.695 ns
     - 8.138 ns
   * - worst setup, hold
     - 0 ns or more (aims +0.6 and +0.03 ns)
     - +0.842, +0.056 ns
     - +0.285, +0.056 ns
   * - scan shift setup
     - 25 MHz
     - +15.67 ns
     - +15.67 ns
   * - ``core_rst_n`` recovery, slow
     - 4.35 ns outside, one period bound
     - +2.281 ns
     - +1.724 ns
   * - power at the workload, typical corner
     - 20.4 mW at most at 115 MHz, 21.7 mW at the grade
     - 18.92 mW
     - 20.14 mW
   * - power with the SRAM accesses counted (project's estimate)
     - no limit
     - 28.75 mW
     - 30.65 mW
   * - standard-cell area
     - 1,009,786 um2 at most
     - 1,005,107 um2
     - the same layout
   * - function at the grade: collection of the workload, every run, ``uci_burst``
     - 2,600, 8,200 and 8,200 cycles
     - 1,904, 5,983 and 3,995 cycles
     - 1,904, 5,983 and 3,995 cycles
   * - coverage and mutants
     - 90% and 90%; 85% of 30, 70% of 20
     - 99.9% and 99.9%; 93% and 85%
     - 99.9% and 99.9%; 93% and 85%

Changed from release 1.7: the constraints' core period variable and the core reset's budget in
nanoseconds; revision D's configuration with its locked limits first and the decoder fault;
``signoff/rdm_revd_fast.toml``, ``designs/rdm_revd_fast.json`` and the comparison of the
description with C1's; ``make signoff`` with both configurations, two at a time on seven cores
each, and revision D held by hash; ``make revd-grade-timing`` (each path class at both periods,
with the synchronizers' settling time); ``make views-revD-fast`` (the grade's constraints for the
top level); the power hand-off with a row for the grade and its accesses counted at 8.138 ns; CI,
which compares the grade's description and runs the locked bench at 8.138 ns.

Open at the release:

- Revision B's configuration still lists its budget file ahead of the block's limits, where it
  never binds: the block's 3.5 ns decoder entry bounds revision B's decoder items, and only the
  constraints' ``DEC_PORT_NS`` of the mode keeps 4.3 ns there (review finding X1). Revision B is
  held by its hash and was not signed off again, so its release 1.3 sign-off stands with that
  gap.
- At the grade the rest of ``core_clk`` has +0.351 ns, 0.249 ns under the +0.6 ns aim that later
  changes are judged by (a configuration register of the bit collector into the enable of a
  clock gate copy); the SRAM reads have +0.285 ns, sign-off's margin.
- The reset release is published as 4.35 ns and the constraints take 4.3475 ns, half the 115 MHz
  period, so that every earlier configuration reads its old value; a release between the two
  lies 2.5 ps outside the signed-off bound.
- The grade's coverage, mutants and gate-level runs are in ``make signoff``, not in CI, which runs
  the grade's bench alone within its time.
- No failure rate is given for the synchronizers: the kit's flip-flops have no characterized
  metastability figures here; their settling time is given at both clocks.
- Release 1.7's open points stand.

Release 1.7
===========

Release 1.7 adds revision D, the block that the main chip's next tape-out takes in place of
revision B. It implements the C1 copy of the RTL (the frozen RTL with the ACK/RI, ID, power and
``DONE_LOST`` patches, ``designs/rdm_revc1.json``, ``ID`` 0x5244_4D03) anew in revision B's
outline, with revision B's pins, pin order and supply straps, so that the top level can replace
revision B's abstract without moving a wire. The power recovery adds 18 clock gates and changes
when 3,099 register bits load, which neither revision B's frozen clock tree and 5% limit nor a
metal change can take, so revision D is a new implementation, as revision C was. Its budgets
are revision B's, 4.3 ns each way at the decoder port, and its locked bars are 20.4 mW at the
workload (40% under revision B's 34.03 mW) and revision A's delivered cell area of 1,009,786 um2
(specification, Revision D; integration notes, Replacing revision B with revision D). The
testbench, the patches and the design descriptions are locked as release 1.6 left them, and
revision D adds no patch.

Revision D is built from the C1 copy's netlist on revision A's strip, grid and 3 x 3 SRAM array.
Every pin is placed from a table of revision B's abstract (``doc/pins_revB_lef.csv``, 362 pins
and 389 shapes with the straps), and revision B's north pins fix the array where revision A put
it. The decoder port's 180 output registers are fixed in 16 rows beside the port's window before
global placement, so the long wire falls on the full-cycle path from the banks' read data
(+4.800 ns on the trial's global route) and not on the output pins. The request registers stay
in front of their banks, where the input pin paths keep 1.7 ns of slack with wires of up to
1,424 um. The spares are placed with the design as in revision C. The ``hrdata`` registers
spread into two groups (23 registers, and 9 at the west edge), so the read-multiplexer set is
split into two halves at their medians, 12 registers are moved in to within 50 um of their
half's median, and every ``hrdata`` register is within 45.0 um of one of its spares (run r31).

The first clock tree carried revision C's trunk into the strip and missed all three go figures
(latest arrival 2.663 ns, regions 0.232 ns apart), because the upper band's east region and the
east end hung on a spine in the lower channel, whose net ran round a bank row. The redesigned
trunk puts the entry buffer at the foot of the store gap that ``core_clk`` stands over, the root
in the middle of the upper band, and spines over the outer SRAM columns in that band and at the
feet of the two bank-row gaps in the lower channel, so no trunk net crosses an SRAM row. It met
every go figure (latest 2.408 ns, regions 0.056 ns apart). The setup round trims the regions
once more and pads the clock roots: ``core_clk``'s entry buffer is a ``buf_8`` instead of a
``buf_16``, and ``fab_clk`` has a ``buf_4`` and a ``buf_1`` at its pin, so the timing models'
mean arrivals stay within 28 ps of revision B's at every corner. The first layouts that met
every other check came out at 1,013,956 um2, 4,170 um2 over the area bar, through the timing
ECO's rebuffering of the strip's longer paths and clock leaves sized one step up. With revision
A's leaf sizes and the reset and scan enable leaves on ``buf_1`` up to 70 fF, the final layout
has 1,005,107 um2 (run record r31).

Revisions A, B, C and C1 and the chain's starts are rebuilt unchanged and held to their hashes.
Revision C1's final DEF, rebuilt on a clean checkout of 6a0f1c1, equals run r29's byte for byte
(run r30, sha256 619651e7a1e43de67cb1aaa85a02d99104fbe925510701e7bfc90f1d812391f6), and its hash
joined ``make check-chain-starts`` before any change for revision D.

The figures come from run r32, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 7b691ac, whose verdict was SIGNOFF PASS for revision D (30 passed) (``signoff/rdm_revd.toml``, with
revision B's budgets, the block's limits and revision D's locked power and area bars, and
revision B's pin order rebuilt). The project's own checks on revision D gave 17 passed and none
failed (the ECO change check skipped, as revision D is no ECO), and the hash check held every
earlier layout. Commit d59170e holds the recorded figures. The
release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of d59170e, gave
SIGNOFF PASS (31 passed, the record compared 17 of 17, nothing open) and the own checks again. Revision D's final DEF was the same byte for byte in two runs of the flow at eight
threads (run r31), and again in the record and release runs (sha256 9adea958...6e).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - specification
     - release 1.3, revision B (r19)
     - release 1.7, revision D (r32)
   * - worst setup, hold
     - 0 ns or more (aims +0.6 and +0.03 ns)
     - +0.663, +0.052 ns
     - +0.842, +0.056 ns
   * - core clock insertion delay and skew, slow
     - 2.7 and 0.6 ns at most (aims 2.45 and 0.42 ns)
     - 2.551 / 0.510 ns (own clock check)
     - 2.485 / 0.311 ns on the arrival report of the slow extraction (run r31); 2.391 / 0.292
       ns on the own clock check, which extracted at the nominal capacitance until release 1.9
   * - mean ``core_clk`` and ``fab_clk`` arrivals in the timing models, slow / typ / fast
     - within 50 ps of revision B's (aim)
     - 2.092 / 1.346 / 0.923 and 1.300 / 0.818 / 0.546 ns (models rebuilt from the hashed
       layout, run r31)
     - 2.110 / 1.328 / 0.895 and 1.292 / 0.821 / 0.553 ns (run r31)
   * - power at the workload, typical corner
     - 20.4 mW at most
     - 34.0 mW, 8.17 mW in the clock tree (34.026 mW in a power-only run, r31)
     - 18.92 mW, 6.12 mW in the clock tree
   * - power with the SRAM accesses counted (project's estimate)
     - no limit
     - 43.33 mW (power-only run, r31)
     - 28.75 mW
   * - standard-cell area
     - 1,009,786 um2 at most
     - 1,020,431 um2
     - 1,005,107 um2
   * - pins and supply straps
     - revision B's layers and rectangles, and its pin order
     - 362 pins, 389 shapes
     - equal to revision B's table (own check, run r31)
   * - DRC and LVS
     - clean, no waiver
     - no DRC marker (main and extra rules), LVS clean
     - no DRC marker (862 rules with the extra rules), LVS clean
   * - coverage and mutants
     - 90% and 90%; 85% of 30, 70% of 20
     - 99.9% and 99.9%; 90% and 85%
     - 99.9% and 99.9%; 93% and 85% on the C1 copy

Changed from release 1.6: revision D's settings, floorplan, placement, spare and clock scripts
(``flow/rdm_revd``) and its setup round with the root pads; the trial report's paths into the
launch gates and from the banks' read data into the output registers; the arrival report by
clock and region (``make revd-clock-arrivals``); the spare check with the read-multiplexer set
in two halves and its reach from every ``hrdata`` register; the own checks that compare revision
D's abstract with revision B's pins and straps and its mean clock arrivals with revision B's
models; the comparison of port arcs against revision B; the power hand-off, which takes a
power-only sign-off run of revision B; ``signoff/rdm_revd.toml`` and its locked bars; CI, which
places revision D in place of revision C; and the build table, which moved to its own document
(Building and checking).

Open at the release:

- ``hrdata_b``, the smaller half of the read-multiplexer set, lacks the odd kinds (``mux2``,
  ``xor2``, ``buf_8``, ``nand2b``, ``a21o``), which all went to ``hrdata_a``. A change on
  ``hrdata_b``'s registers that needs one of them must take it from the other half.
- The insertion delay read 2.391 ns on the own clock check, which measured revision B's 2.551
  ns, but 2.485 ns on the arrival report of the slow corner's extraction, over the 2.45 ns aim
  (limit 2.7 ns). The check extracted at the nominal capacitance, where the slow corner's is
  1.12 times it; from release 1.9 it measures each corner's own extraction and read 2.486 ns on
  this layout. The root pads that match revision B's mean arrivals add to it.
- The models' mean arrivals stay within 28 ps of revision B's at every corner, but the match
  rests on pads chosen on one layout. A rebuilt tree would need them chosen again.
- The scan check's no-scan-enable test picked ``u_ctrl.check_base[2]``, whose scan input is its
  data input (a shift register stitched in its own order), so the mutation changed nothing. The
  test now takes the next register whose data and scan inputs differ.
- Sign-off's design description still holds at most twelve runs, so the ``DONE_LOST`` case runs
  inside the ``ahb`` run at sign-off and as a run of its own only in ``make ci``, as in release
  1.6.
- CI places revision D and no longer places revision C, whose layout ``make signoff`` holds by
  hash.
- The own check compares the means with revision B's views rebuilt from its hashed layout
  (2.092 / 1.346 / 0.923 ns for ``core_clk``). The integration notes' figures for the top level's
  trial, revision A's of run r17 (2.086 / 1.342 / 0.920 ns), lie within 6 ps of them, and
  revision D is within 32 ps of either.
- Revision B's power by unit comes from a sign-off run of its power and slack checks alone on its
  rebuilt layout, and its counted power from a run of the power check alone (runs r31 and r32).
- The trial placement was timed with ideal clocks, and the 12 ``hrdata`` registers that the spare
  plan moved in to 50 um of their median (from up to 210 um) were moved after global placement,
  without a new one.
- Release 1.6's open points stand.

Release 1.6
===========

Release 1.6 adds revision C1: release 1.5's routed revision C with a late register change put
in by metal alone on its spare cells. ``IRQ_STATUS`` gains bit 8, ``DONE_LOST``, set when a
``DONE`` arrives while ``DONE`` is set and not being cleared, with its enable in bit 8 of
``IRQ_ENABLE``, and ``ID`` reads 0x5244_4D03 (interface, Status bits). ``eco/rdm_lost.patch``
carries the RTL and testbench change on a copy after the power patch, and
``designs/rdm_revc1.json`` is the power copy's description with the copy's paths. The change
uses 15 spares of the ``hrdata`` cluster, both spare flip-flops among them, and redraws Metal1
to Metal3 alone; its forms, their trial and the held route that keeps every upper wire are in
run record r28 and the specification (Release 1.6). Revisions A, B and C and the chain's starts
are rebuilt unchanged and held to their hashes, release 1.5's revision C to run r26's.

The figures come from run r29, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 93bee1f, which gave SIGNOFF PASS for revision C1 (``signoff/rdm_revc1.toml``, with the
block's limits and revision C's locked power and area bars, the frozen table and the goals)
with the project's own checks passing on it, and held every earlier layout to its hash. Commit
98df55f holds the recorded figures. The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of 98df55f, gave SIGNOFF PASS for revision C1 with the record compared (17 of 17
figures) and nothing open, its own checks passing and every hash held, in 44 minutes. As
sign-off does at a release of over 10,000 cells, that run left the kit's extra DRC rules out;
the record run ran them, with no marker. Revision C1's final DEF was the same byte for byte in
the working build, the record run and the release run (run record r29).

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - target
     - specification
     - release 1.5, revision C (r25)
     - release 1.6, revision C1 (r29)
   * - worst setup, hold
     - 0 ns or more (aims +0.6 and +0.03 ns)
     - +0.785, +0.051 ns
     - +0.603, +0.051 ns
   * - core clock insertion delay and skew, slow
     - 2.7 and 0.6 ns at most
     - 2.347 / 0.281 ns
     - 2.347 / 0.281 ns (the two new sinks are on ``fab_clk``)
   * - power at the workload, typical corner
     - 28.8 mW at most
     - 18.52 mW
     - 18.54 mW, 5.84 mW in the clock tree
   * - standard-cell area
     - 1,010,710 um2 at most
     - 1,003,782 um2
     - 1,003,782 um2 (the same cells)
   * - cells added, moved or resized; masks changed
     - metal only
     - not an ECO
     - none; Metal1, Via1, Metal2, Via2, Metal3
   * - coverage and mutants
     - 90% and 90%; 85% of 30, 70% of 20
     - 99.9% and 99.9%; 93% and 85%
     - 99.9% and 99.9%; 93% and 85% on the C1 copy

Open at the release:

- Revision C1's worst setup end is ``hrdata[8]`` at +0.603 ns, 3 ps over the +0.6 ns aim:
  the spares stand 96 to 120 um from the read registers, and every form of the change pays for
  two long wires (run r28). The AHB inputs' setup arcs grow by up to 0.68 ns (integration notes,
  Revision C1).
- The design description keeps the power copy's twelve runs, sign-off's limit, so the
  ``DONE_LOST`` case runs inside the ``ahb`` run at sign-off and as a run of its own only in
  ``make ci`` (``make revc1-bench-done-lost``). The description check compares paths alone.
- Neither of sign-off's mutant draws on the C1 copy fell in the new logic; ten hand-broken copies
  of the AHB slave show that the unit bench and the top-level case catch each fault (run r29).
- Outside the ``done_lost`` case the bench allows ``DONE_LOST`` once a second ``DONE`` may come,
  rather than predicting it.
- Hold on the new paths was timed after routing, on the extraction, and not before it as the
  plan said; each trial of the change was a routed layout.
- The held route keeps Via3 and Via4 out of a box 150 um round the change; a branch that left the
  box could still tap an upper wire, which the route's own comparison and sign-off's frozen
  check would then fail.
- Power handed to the top level: sign-off's SRAM pricing is about 10 mW under the counted
  accesses, and the counted figure leaves out the SRAMs' pin energy (runs r27 and r29).
  Revisions A and B were not estimated.
- Besides the ID and the status model's widths, the patch changes two bench lines that are not
  checks: the model's write mask of ``IRQ_ENABLE`` (0xFF to 0x1FF) and the value that
  ``clear_status`` writes (0xFF to 0x1FF); the specification lists all eight.
- Sign-off counts the 15 tie cells whose nets the change cut as removed cells of the netlist;
  they stay placed, as in release 1.3.
- Release 1.5's open points stand.

Release 1.5
===========

Release 1.5 recovers power in revision C. It implements revision C again, with release 1.4's
outline, pins, pin order, SRAM placement, grid and spares, from a power copy of release 1.3's
RTL: ``eco/rdm_power.patch``, applied after the ACK/RI and ID patches, puts the SRAM wrappers'
launch registers behind a gate on the inverted clock that opens with a request and their output
registers behind a gate that opens after a read, gives load enables to the stream writers, the
store's request registers, the row reader's accumulator and the control unit's check pipeline,
stops the segment walker's pipeline while it is idle, and keeps the AHB write data off the
configuration registers outside a write. Synthesis gates the remaining enables of eight bits or
more. The testbench is locked as release 1.4 signed it off, and the function, ports, latencies
and ID (0x5244_4D02) are unchanged. Revisions A and B and the rest of release 1.3's chain are
rebuilt unchanged and held to their hashes; release 1.4's revision C is rebuilt from its own
commit (specification, Power recovery; run records r23, r24 and r25).

The figures come from run r25, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 8da7163, which gave SIGNOFF PASS for revision C (``signoff/rdm_revc.toml``, with the
locked bars of 28.8 mW and 1,010,710 um2) with the project's own checks passing on it, and held
release 1.3's five final DEFs to their hashes. Commit dbb0ac5 holds the recorded figures. The
release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of dbb0ac5, gave
SIGNOFF PASS for revision C with the record compared (17 of 17 figures) and nothing open, its own
checks passing and every hash held, in 37 minutes (run record r25). As sign-off does at a
release of over 10,000 cells, that run left the kit's extra DRC rules out; the record run ran
them, with no marker. Revision C's final DEF was the same byte for byte in the working build,
the record run and the release run.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - target
     - specification
     - release 1.4, revision C (r22)
     - release 1.5, revision C (r25)
   * - power at the workload, typical corner
     - 28.8 mW at most (revision C, from release 1.5)
     - 33.95 mW, 8.18 mW in the clock tree
     - 18.52 mW, 5.83 mW in the clock tree
   * - standard-cell area
     - 1,010,710 um2 at most (revision C, from release 1.5)
     - 1,010,710 um2
     - 1,003,782 um2
   * - power over one subframe at the field's spacing (project's figure, no bar)
     - none
     - 23.06 mW
     - 8.35 mW
   * - worst setup check, functional
     - 0 ns or more (project aim +0.6 ns)
     - +0.721 ns
     - +0.785 ns (``haddr`` into ``hrdata[7]``)
   * - hold, both corners, both modes
     - 0 ns or more (project aim +0.03 ns)
     - +0.052 ns
     - +0.051 ns (fast corner)
   * - scan shift
     - 25 MHz, eight chains
     - setup +15.26 ns
     - setup +15.28 ns; every chain shifts, spare flops off the chains
   * - core clock insertion delay and skew (own check, slow / fast)
     - 2.7 ns and 0.6 ns at most (project aims 2.2 and 0.45 ns)
     - 2.246 / 0.273 ns, 1.126 / 0.228 ns
     - 2.347 / 0.281 ns, 1.184 / 0.267 ns
   * - cells
     - about 31,000 placed (planned)
     - 44,811 and 1,416 spare and tie cells
     - 43,618 and 1,416 spare and tie cells, 34,174 synthesized
   * - registers clocked in an average cycle
     - none
     - 3,412 of 10,569
     - 993 of 10,580
   * - utilization, routed wire
     - 52%
     - 51.7%, 4,040 mm
     - 51.6%, 3,907 mm
   * - static IR drop
     - 3% per rail
     - 0.119%
     - 0.078%
   * - DRC, LVS, pins
     - clean, no waiver; the pins of release 1.4
     - clean
     - no marker (main and extra rules), LVS clean; every pin equal to release 1.4's abstract

Changed from release 1.4: the power patch and its unit benches (``tests/power``), the power
copy's design description and the check that its bench section equals the ID copy's, synthesis
clock gating, the register comparison against the ID copy, the SRAM branches' gates and delay
cells in revision C's clock tree, the trim that takes an SRAM branch as one group, the floorplan
that places every pin from release 1.4's abstract, the power analysis and the field-spacing
power figure, the decoder port's unit bench (its stand-ins no longer drive on the wrappers'
launch edge), and the README, which keeps the current layouts only while this document keeps
the releases.

The table below gives revision C as released against every target of the block. Its figures
come from run r25, the record run of release 1.5 on a clean checkout of commit 8da7163, with the
figures recorded at dbb0ac5 and the release run on the same commit, and the counted SRAM power
from run r27.

.. list-table:: Revision C as released
   :header-rows: 1
   :widths: 24 36 40

   * - target
     - specification
     - revision C (release 1.5, r25)
   * - sign-off
     - SIGNOFF PASS, record compared
     - PASS (``signoff/rdm_revc.toml`` at dbb0ac5)
   * - core and fabric clocks
     - 115 MHz and 100 MHz, setup uncertainty 260 and 300 ps
     - met
   * - worst setup check
     - 0 ns or more (project aim +0.6 ns)
     - +0.785 ns (``haddr`` into ``hrdata[7]``)
   * - hold, both corners and modes
     - 0 ns or more, uncertainty 50 ps (project aim +0.03 ns)
     - +0.051 ns (fast corner)
   * - scan shift
     - 25 MHz, eight chains
     - setup +15.28 ns, every chain shifts
   * - port budgets (LLR, ACK/RI, decoder, AHB)
     - 3.5 / 3.9 / 3.5 / 4.5 ns, decoder 4.3 ns in revision B
     - met
   * - decoder read port
     - west third of the south edge, east third in revision B, same pin order
     - east edge, in revision A's order from south to north
   * - core clock insertion delay and skew (own check, slow / fast)
     - 2.7 ns and 0.6 ns at most (aims 2.2 ns, and a skew of 0.42 ns in A and B, 0.45 ns in C)
     - 2.347 / 0.281 ns, 1.184 / 0.267 ns
   * - ECO changes
     - clock tree unchanged, at most 5% of cells added, resized or moved
     - not an ECO
   * - outline
     - 4:1, die 4,729,300 um2 at most; 2:1 for revision C
     - die 3,054.24 x 1,527.12 um
   * - utilization
     - 52%
     - 51.6%
   * - placed cells
     - about 31,000 (planned)
     - 43,618 and 1,416 spare and tie cells
   * - standard-cell area
     - no limit; 1,010,710 um2 at most for revision C from release 1.5
     - 1,003,782 um2 (release 1.4: 1,010,710)
   * - routed wire
     - no limit
     - 3,907 mm
   * - static IR drop
     - 3% per rail
     - 0.078% (0.94 mV)
   * - power at the workload, typical corner
     - no limit; 28.8 mW for revision C from release 1.5
     - 18.52 mW, 5.83 mW in the clock tree (release 1.4: 33.95 and 8.18 mW)
   * - power with the SRAM accesses counted (project's estimate, run r27)
     - no limit
     - 28.36 mW: sign-off's 18.52 mW with the nine SRAMs' counted 14.67 mW in place of its 4.84 mW
   * - signal layers, TopMetal2 spacing
     - Metal1 to Metal5; 5 um beside lines over 5 um wide
     - Metal2 to Metal5 used; no TopMetal2 line over 5 um wide
   * - DRC and LVS
     - clean, no waiver
     - no DRC marker (main and extra rules), LVS clean
   * - collection: sustained workload, every run, ``uci_burst``
     - 2,600, 8,200 and 8,200 cycles
     - 1,904, 5,983 and 3,995 cycles, revision A's figures, on the power copy with the same bench
   * - coverage and mutants
     - 90% of lines and branches; 85% of 30, 70% of 20 in control
     - 99.9% and 99.9%; 93% and 85% on the power copy

Open at the release:

- Revision C's insertion delay is 2.347 ns against the aim of 2.2 ns (limit 2.7 ns). The
  launch gates add a level in front of the SRAMs' launch registers, as the specification's
  derivation expected (2.3 to 2.4 ns), and the figure moved by 0.2 ns between placements of
  one netlist (run r24).
- The balancing cells of revision C's tree rose from 250 to 428 (1.4 mW): each inferred gate is
  a group of its own.
- No step removes hold buffers where placement or skew could fix the path. The final layout has
  12 of them (87 um2).
- The mutant that holds an SRAM output register's gate open is release 1.4's logic: the locked
  bench cannot tell it apart, sign-off's draw did not pick it, and only the wrapper bench's
  forced ``A_DOUT`` case kills it.
- The configuration registers stand in the table of registers that hold, because the register
  comparison cannot see that their write gate implies the data phase; their held value is
  unchanged.
- ``read_done`` in each SRAM wrapper has no reset and is unknown for the first two clock edges of
  a reset; the four-state check passes after reset.
- The field-spacing figure is the project's own: the SRAMs' outputs carry no activity in it, and
  it rests on a simulation without cell delays.
- Release 1.4's open points that release 1.5 does not touch stand as listed below (decoder pin
  pitch, ``hrdata`` spare form, revision A's clusters and counts, the IR sources).

Release 1.4
===========

Release 1.4 adds revision C, the block for a derivative chip that has a slot of half the
strip's length. It is release 1.3's function (ID 0x5244_4D02) implemented anew in a 2:1 outline
of 3,054.24 x 1,527.12 um, with the LLR and ACK/RI streams and the core clock on the north
edge, the decoder read port on the east edge in revision A's pin order and with its 3.5 ns
budgets, and the AHB-Lite slave, the fabric clock and the test ports on the west edge. It is not
an ECO. It has its own floorplan (the SRAM rows of revision A, chosen over a column arrangement
in trial placements, run r21), power grid, clock tree with copies of the wide clock gates and a
trunk of spine repeaters, spares placed with the design, scan chains and closure, and it ends
in a setup round on its extracted wires (``make revc``; specification, Revision C; run record
r22). Release 1.3's layouts are rebuilt unchanged and held to the hashes of runs r20 and r17.

The figures come from run r22, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 6b1d324, which gave SIGNOFF PASS for revision C (``signoff/rdm_revc.toml``) with the
project's own checks passing on it, and held release 1.3's five final DEFs to their hashes.
Commit 544655e holds the recorded figures. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of 544655e, gave SIGNOFF PASS for revision C with
the record compared and nothing open, its own checks passing and every hash held (run record
r22). As sign-off does at a release of over 10,000 cells, that run left the kit's extra DRC
rules out. The record run ran them, with no marker.

Release 1.3's configurations (``signoff/rdm_spares.toml``, ``signoff/rdm_id.toml`` and
``signoff/rdm_revb.toml``) were not run for this release, because their layouts are equal by
hash to those that run r19 signed off. They run by name or with
``make signoff SIGNOFF_CONFIGS="rdm_revc rdm_spares rdm_id rdm_revb"``. The same holds for
release 1.1's and 1.2's ``signoff/rdm.toml`` and ``signoff/rdm_uci.toml``.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - target
     - specification
     - release 1.3, revision A (r19)
     - release 1.4, revision C (r22)
   * - core clock
     - 115 MHz (8.695 ns), uncertainty 260 ps
     - met
     - met
   * - worst setup check, functional
     - 0 ns or more (project aim +0.6 ns)
     - +0.635 ns (``haddr`` into ``hrdata[9]``)
     - +0.721 ns (``u_row_reader.rd_valid`` into ``u_store.sram_wdata[124]``)
   * - hold, both corners, both modes
     - 0 ns or more, uncertainty 50 ps (project aim +0.03 ns)
     - +0.050 ns (fast corner)
     - +0.052 ns (fast corner)
   * - scan shift
     - 25 MHz, eight chains
     - setup +15.13 ns; every chain shifts, spare flops off the chains
     - setup +15.26 ns; every chain shifts, spare flops off the chains
   * - port budgets (LLR, ACK/RI, decoder, AHB)
     - 3.5 / 3.9 / 3.5 / 4.5 ns
     - met
     - met, with the decoder port on the east edge
   * - core clock insertion delay and skew (own check, slow / fast)
     - 2.7 ns and 0.6 ns at most (project aims 2.2 and 0.45 ns)
     - 2.549 / 0.528 ns, 1.330 / 0.368 ns
     - 2.246 / 0.273 ns, 1.126 / 0.228 ns
   * - utilization
     - 52%
     - 51.2%
     - 51.7%
   * - outline
     - die 4,729,300 um2 at most; revision C 2:1
     - 4:1, die 4,314.24 x 1,096.20 um (4,729,270 um2)
     - 2:1, die 3,054.24 x 1,527.12 um (4,664,191 um2), 398 rows
   * - cells
     - about 31,000 placed (planned)
     - 44,804 and 1,416 spare and tie cells
     - 44,811 and 1,416 spare and tie cells (46,228 placed), 34,757 synthesized
   * - routed wire
     - no limit
     - 4,305 mm
     - 4,040 mm
   * - static IR drop
     - 3% per rail
     - 0.070% (0.84 mV), the straps' pins as ideal sources
     - 0.119% (1.43 mV), the same sources
   * - power at the workload
     - no limit
     - 33.8 mW, 8.10 mW in the clock tree (typical corner)
     - 33.95 mW, 8.18 mW in the clock tree (typical corner)
   * - signal layers, TopMetal2 spacing
     - Metal1 to Metal5; 5 um beside lines over 5 um wide
     - Metal1 to Metal5 used; no TopMetal2 line over 5 um wide
     - Metal2 to Metal5 used; no TopMetal2 line over 5 um wide
   * - DRC and LVS
     - clean, no waiver
     - no DRC marker (main and extra rules), LVS clean
     - no DRC marker (main and extra rules), LVS clean
   * - collection, sustained workload and every run; ``uci_burst``
     - 2,600, 8,200 and 8,200 cycles
     - 1,904, 5,983 and 3,995 cycles (patched RTL)
     - the same RTL and bench
   * - ``ID`` register
     - revision of the function in the low byte (interface)
     - 0x5244_4D02
     - 0x5244_4D02
   * - coverage, mutants
     - 90% of lines and branches; 85% of 30, 70% of 20 in control
     - 99.9% and 99.9%; 90% and 85%
     - the same RTL and bench

The sign-off command's own report of run r22, shortened:

.. code-block:: text

   run r22, record, clean checkout of 6b1d324, kit's extra DRC rules included:
   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  rtl          6 of 6 items passed, 380 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  lvs          10 of 10 items passed, 878 s
   PASS  drc          3 of 3 items passed, 3504 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rdm_revc: 30 passed; not applicable: frozen, levels, faults, record
   own checks: 12 passed, 0 failed, 2 skipped (the ECO change check and its bad input)
   release 1.3's five final DEFs and release 1.1's and 1.2's: OK against runs r20 and r17

   release run, clean checkout of 544655e:
   PASS  drc          3 of 3 items passed, 860 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_revc: 31 passed; not applicable: frozen, levels, faults
   own checks: 12 passed, 0 failed, 2 skipped; the five hashes OK, the changed DEF rejected

Changes from release 1.3 (specification, Revision C; run records r20 to r22):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (r19)
     - release 1.4 (r22)
   * - revisions
     - A (spares and the ID change in metal) and B on it
     - A and B unchanged, held by hash (run r20); C added
   * - revision C's outline and pins
     -
     - 2:1, 398 rows; streams and core clock north, decoder port east in revision A's order,
       AHB-Lite, fabric clock and test west, nothing south
   * - floorplan
     -
     - revision A's SRAM rows, the store row at the north edge, a band of 621 um under it and
       the lower channel of 277 um, chosen over a column arrangement by trial (run r21)
   * - clock tree
     - root driving eight regions; wide gates not copied
     - root and three spine repeaters; every clock gate whose registers span over 600 um copied
       by region in groups of at most 200 registers (37 copies of 16 gates)
   * - spares
     - added to the routed layout by an ECO
     - placed with the design: release 1.3's kinds and numbers, the general clusters at the
       registers' cluster centres, the read-multiplexer cluster at the ``hrdata`` registers'
       median
   * - closure
     - timing ECO, then (revision B) a setup round
     - timing ECO with the corrected timer at 0.66 ns, then a setup round on the extracted
       wires that first buffers x1 drivers of long nets
   * - checks
     - floorplan check for revision A's 4:1 plan
     - the floorplan check takes each revision's aspect, keep-outs and pin windows; the spare
       check takes revision C's cluster anchors and fails a cluster with no design cell within
       60 um; ``make cell-classes`` counts spares apart; release 1.3's final DEFs held by hash

Closed in release 1.4: revision C is signed off from a clean checkout and at the release run
(SIGNOFF PASS, record compared, nothing open; run r22). Its own checks pass on its final layout
(floorplan with its sides, outline, utilization, keep-outs, macro orientation, chains and
layers; scan shift through every chain; the four-state reset check; the clock check; TopMetal2
spacing; the spare check with its cluster anchors), each also run once on a bad input. The ECO
change check does not apply to a new implementation and is reported as skipped. Release 1.3's
spares, metal-only and revision B layouts rebuild to the hashes of run r20, and release 1.1's
and 1.2's revision A to those of run r17. The setup and hold aims are met (+0.721 ns of setup
and +0.052 ns of hold), and so is the skew aim (0.273 ns). The findings of the plan's review
(R48 to R52) are closed, each with its run.

Open at the release:

- Revision C's insertion delay is 2.246 ns against the aim of 2.2 ns (limit 2.7 ns) after three
  routed attempts. The balancing brings every group to the median group's arrival, and a
  group's own spread adds the rest (specification, The tree as built; run r22). Revision A's
  stays at 2.549 ns and 0.528 ns, as in release 1.2.
- The mean ``core_clk`` arrival in revision C's timing model (1.938 ns at the slow corner)
  lies 0.18 ns below sign-off's mean (2.117 ns). The models are written without the clock
  port's driving cell, which sign-off keeps (2.160 ns with it on the models' own SPEF), and the
  top level's clock driver takes its place (integration notes, Revision C).
- Revision C's decoder pins stand 1.68 um apart where 2.1 um was planned, because the floorplan
  script divides the window by the pin count in integer arithmetic (specification, Pins).
- Setting an ``hrdata`` bit has no equal-depth form in the kit (no OR-AND-invert of three
  terms), so such a fix in either revision gains a gate or needs a timing round. Clearing one
  can take an ``a221oi_1`` in place of the cone's last ``o21ai_1`` where an existing net gives
  the term (specification, Spares).
- Revision A's five general clusters ``w1``, ``w2``, ``e6``, ``e7`` and ``e10`` stand where no
  design cell lies within 60 um. The spare check fails them with ``--near-design``, which is set
  for revision C only.
- Revision C's end regions (about 300 um beside the array) hold little logic. The logic sits in
  the band under the store and in the lower channel (integration notes, Revision C).
- Revision C has 315 hold cells against revision A's 181, most of them delay cells. Which paths
  they pad was not studied.
- The rule for connecting a spare flop (clock leaf, reset leaf, scan chain) is written down but
  untried.
- Sign-off counts the two tie cells whose nets the ID change cut as removed cells of revision
  A's netlist. They stay in place.
- Revision B's 5% limit is counted against all placed cells, spares included (2.60%). The
  design's own 44,804 cells give 2.69%.
- ``make signoff`` runs revision C's configuration alone. Release 1.3's run by name or through
  ``SIGNOFF_CONFIGS``, two at a time, since three side by side ran the 48 GB machine out of
  memory (run r19).
- Release 1.1's own timing ECO keeps its 0.6 ns margin and its hooks, since ``make`` must
  rebuild release 1.1 unchanged. The corrected timer serves only the newer ECO stages.
- The design has about 44,800 placed cells against the plan's estimate of 31,000 (R20, R26).
- Six mutants survive, the same six as in release 1.2, each explained in run record r17 and in
  Testbench coverage, mutants and scan shift.
- The IR drop takes every TopMetal2 strap pin as an ideal source, and the power figure rests on
  activity without cell delays. The top-level backpressure bound does not catch a data pass that
  waits for a held ACK/RI stream (the unit bench does).

Release 1.3
===========

Release 1.3 holds two revisions, which differ only at the decoder read port. Revision A has it
on the west third of the south edge with 3.5 ns budgets and feeds the current top-level trial.
Revision B moves it to the east third with 4.3 ns budgets, as an ECO on revision A's routed
database. Release 1.3 adds 742 spare cells to release 1.2's signed-off revision A as a
placement ECO (``make spares``), so that a later fix can be made in the metal layers alone. It
then sets the ID register's low byte, the revision of the block's function, to 0x02 by a
metal-only ECO on two of those spares (``make id``), so that software can tell release 1.2's
ACK/RI pass from release 1.1's. Each step is a script on the database before it, with its own
sign-off configuration, and the change of the RTL and tests is the patch ``eco/rdm_id.patch``,
which ``make`` applies after release 1.2's ``eco/rdm_uci.patch`` to a copy. Revision B is
rebuilt on the metal-only layout with a new setup round after its port ECO (runs r18 and r19).

The figures come from run r19, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit c2b0765, which gave SIGNOFF PASS for the spares layout (``signoff/rdm_spares.toml``),
revision A as delivered (``signoff/rdm_id.toml``) and revision B (``signoff/rdm_revb.toml``),
with the project's own checks passing on all three. The machine ran out of memory with the
three side by side and killed the spares configuration's run, which then ran again alone in the
same checkout. Commit e4449e6 holds their recorded figures. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of 3a1ca40 (e4449e6 with ``make signoff`` running
two configurations at a time), gave SIGNOFF PASS for all three with nothing open and the own
checks passing on all three layouts (run record r19).

The layouts that the chain starts from, release 1.1's revision A and release 1.2's revision A,
are rebuilt by ``make`` and held to run r17's by hash (``make check-chain-starts``). Their
configurations, ``signoff/rdm.toml`` and ``signoff/rdm_uci.toml``, stay and can be run by name.
They were not run for this release. Release 1.2's revision A is the chain's start, with its
figures of run r17.

.. list-table::
   :header-rows: 1
   :widths: 20 18 16 16 15 15

   * - target
     - specification
     - release 1.2, revision A (r17)
     - spares layout
     - release 1.3, revision A (metal-only ECO)
     - release 1.3, revision B
   * - core clock
     - 115 MHz (8.695 ns), uncertainty 260 ps
     - met
     - met
     - met
     - met
   * - worst setup check, functional
     - 0 ns or more (project aim +0.6 ns)
     - +0.644 ns (``haddr`` into ``hrdata``)
     - +0.644 ns (``haddr`` into ``hrdata``)
     - +0.635 ns (``haddr`` into ``hrdata[9]``; the changed ``hrdata[0]`` and ``hrdata[1]``
       +0.83 and +0.73 ns on the router's timer)
     - +0.663 ns (``haddr`` into ``hrdata``)
   * - hold, both corners, both modes
     - 0 ns or more, uncertainty 50 ps (project aim +0.03 ns)
     - +0.050 ns (fast corner)
     - +0.050 ns (fast corner)
     - +0.050 ns (fast corner)
     - +0.052 ns (fast corner)
   * - scan shift
     - 25 MHz, eight chains
     - setup +15.14 ns; every chain shifts
     - setup +15.14 ns; every chain shifts, spare flops off the chains
     - setup +15.13 ns; every chain shifts, spare flops off the chains
     - setup +15.16 ns; every chain shifts, spare flops off the chains
   * - port budgets (LLR, ACK/RI, decoder, AHB)
     - 3.5 / 3.9 / 3.5 / 4.5 ns; decoder 4.3 ns in revision B
     - met
     - met
     - met
     - met
   * - core clock insertion delay and skew (own check, slow / fast)
     - 2.7 ns and 0.6 ns at most
     - 2.549 / 0.528 ns, 1.330 / 0.368 ns
     - the same
     - the same
     - 2.551 / 0.510 ns, 1.333 / 0.369 ns
   * - what the step keeps
     - macros, clock tree and other pins frozen
     -
     - every cell and the clock tree in place, every existing net's wiring, the masks from
       Via3 up (674 tie nets routed, no other)
     - every cell and filler in place, the masks from Via3 up (5 nets routed, 2 tie nets cut)
     - clock tree unchanged against revision A; spares in place, none used
   * - cells changed by an ECO
     - 5% at most
     -
     - 742 spares and 674 tie cells added, none moved or removed
     - none added, moved or resized
     - 864 added, 81 resized, 259 moved: 2.60% of 46,220 (2.69% of the design's 44,804)
   * - utilization
     - 52%
     - 50.9%
     - 51.2%
     - 51.2%
     - 51.4%
   * - outline
     - 4:1 strip, die 4,729,300 um2 at most
     - die 4,314.24 x 1,096.20 um (4,729,270 um2)
     - the same
     - the same
     - the same
   * - cells
     - about 31,000 placed (planned)
     - 44,804 placed, 34,732 synthesized
     - 44,804 and 1,416 spare and tie cells
     - the same, 34,757 synthesized from the patched RTL
     - 45,668 and 1,416 spare and tie cells
   * - static IR drop
     - 3% per rail
     - 0.070% (0.84 mV), the straps' pins as ideal sources
     - 0.070% (0.84 mV)
     - 0.070% (0.84 mV)
     - 0.070% (0.84 mV)
   * - power at the workload
     - no limit
     - 33.8 mW, 8.10 mW in the clock tree (typical corner)
     - 33.8 mW, 8.10 mW in the clock tree
     - 33.8 mW, 8.10 mW in the clock tree
     - 34.0 mW, 8.17 mW in the clock tree
   * - signal layers, TopMetal2 spacing
     - Metal1 to Metal5; 5 um beside lines over 5 um wide
     - Metal2 to Metal5 used; no TopMetal2 line over 5 um wide
     - Metal1 to Metal5 used (tie nets on Metal1 to Metal3)
     - the same
     - the same
   * - DRC and LVS
     - clean, no waiver
     - no DRC marker (main and extra rules), LVS clean
     - no DRC marker (main and extra rules), LVS clean
     - the same
     - the same
   * - collection, sustained workload and every run
     - 2,600 and 8,200 cycles
     - 1,904 and 5,983 cycles
     - release 1.2's RTL
     - 1,904 and 5,983 cycles (patched RTL)
     - patched RTL, as revision A
   * - full ACK/RI vectors, symbols back to back (``uci_burst``)
     - 8,200 cycles
     - 3,802 and 3,995 cycles
     - release 1.2's RTL
     - 3,802 and 3,995 cycles
     - patched RTL, as revision A
   * - ``ID`` register
     - revision of the function in the low byte (interface)
     - 0x5244_4D01
     - 0x5244_4D01
     - 0x5244_4D02
     - 0x5244_4D02
   * - coverage
     - 90% of lines and branches
     - 99.9% and 99.9%
     - release 1.2's RTL
     - 99.9% and 99.9%
     - patched RTL, as revision A
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 90% and 85%
     - release 1.2's RTL
     - 90% and 85%
     - patched RTL, as revision A

Revision B's routed wire, recorded with the figures at e4449e6, is 4,523 mm against revision
A's 4,305 mm, and its standard cells cover 1,020,431 um2 against 1,009,786 um2.

The sign-off command's own report of run r19, shortened:

.. code-block:: text

   run r19, c2b0765, kit's extra DRC rules included:
   PASS  frozen       16 of 16 items passed, 332 s
           note: clock_tree: frozen.except allows 66 changes
           note: logic: frozen.except allows 66 changes
   PASS  drc          3 of 3 items passed, 3383 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rdm_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  frozen       14 of 14 items passed, 457 s
   PASS  rtl          6 of 6 items passed, 624 s
   PASS  drc          3 of 3 items passed, 3914 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rdm_id: 31 passed; not applicable: levels, faults, record
   PASS  frozen       7 of 7 items passed, 414 s
   PASS  drc          3 of 3 items passed, 3992 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rdm_revb: 31 passed; not applicable: levels, faults, record
   own checks: 14 passed, 0 failed on each of the three layouts

   release run, 3a1ca40:
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_spares: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_id: 32 passed; not applicable: levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdm_revb: 32 passed; not applicable: levels, faults
   own checks: 14 passed, 0 failed on each of the three layouts

Changes from release 1.2 (specification, Spare cells and Release 1.3; run records r18 and r19):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (r17)
     - release 1.3 (r19)
   * - spare cells
     - none
     - 742 in 33 clusters (22 of 13 kinds each, 38 beside the AHB read multiplexer), each input
       on a tie cell of its own, the 674 tie nets routed with every existing net held: no
       existing wire moved, no mask from Via3 up changed
   * - ``ID`` register
     - 0x5244_4D01, as in releases 1.0 and 1.1
     - 0x5244_4D02; the low byte is the revision of the block's function (R42)
   * - how the ID change was made
     -
     - patch in ``eco/``; the two changed register inputs found by function against the spares
       layout and proved, each built with one spare after the old net; no cell added, removed,
       moved or resized; Metal1 to Metal3, Via1 and Via2 changed
   * - revision B
     - port ECO on release 1.2's revision A, no setup round: +0.589 ns
     - port ECO on the metal-only layout, then a setup round on its extracted wires with a gate
       at +0.6 ns
   * - integration notes
     - no spares
     - the clusters, their naming and ties, the spares left, the masks changed, and what
       software does with an ID that reads 0x01

Closed in release 1.3: its three configurations are signed off from a clean checkout and at the
release run, with the project's own checks passing on all three layouts. The spares stage placed
742 spares of the planned kinds and numbers in every planned region, every register within
236.3 um of a full cluster, and changed no existing net's wiring. The 45,485 nets of release 1.2
keep their DEF entries byte for byte, and sign-off's frozen check holds every layer from Via3
up, the placement and the clock tree. The ID register reads the new revision through a change
in metal alone: two spares, five nets, Metal1 to Metal3 with Via1 and Via2. ``equiv`` and
``rtl`` prove the layout against the patched RTL, and the frozen check holds the base layers and
the masks from Via3 up. Revision B, rebuilt on that layout with its new setup round, reads
+0.663 ns of setup (R47, so release 1.2's +0.589 ns is closed), changes 2.60% of the cells and
leaves the spares where they are. The findings of the review of release 1.2 (R42) and of the
plan's reading (R43 to R47) are closed, each with the run that covers it.

Open at the release:

- No existing net in the ``hrdata`` cones gave the ID term in a form that a spare of one input
  more could take in place of the cones' last ``o21ai_1``, so each changed bit gained a gate,
  about 0.4 ns of setup (run r19). The worst ``hrdata`` ends, at +0.635 ns, could not take such a
  gate and keep the +0.6 ns aim. A fix there needs a swap at equal depth or a timing round.
- Five general clusters (``w1``, ``w2``, ``e6``, ``e7``, ``e10``) stand where no named cell lies
  within 60 um. They keep the block's corners within the distance bound, and a fix from them
  needs longer wires.
- The rule for connecting a spare flop (clock leaf, reset leaf, scan chain) is written down but
  untried.
- Sign-off counts the two tie cells whose nets the ID change cut as removed cells of the
  netlist. They stay in place, as the frozen check of the base layers shows.
- The 5% limit of revision B is counted against all placed cells, spares included (2.60%). The
  design's own 44,804 cells give 2.69%. ``make cell-classes`` counts the spares among logic,
  registers, tie cells and diodes.
- ``make signoff`` runs two configurations at a time, because three side by side with their DRC
  decks ran the 48 GB machine out of memory in run r19, which ran the spares configuration again
  alone.
- Insertion delay is 2.549 ns against the aim of 2.2 ns (limit 2.7 ns) and skew 0.528 ns, as in
  release 1.2. Copies of the wide-spread clock gates were not tried (runs r14 and r17).
- Release 1.1's own timing ECO keeps its 0.6 ns margin and its hooks, since ``make`` must
  rebuild release 1.1 unchanged. The corrected timer serves only the newer ECO stages.
- The design has 44,804 placed cells against the plan's estimate of 31,000 (R20, R26).
- Six mutants survive, the same six as in release 1.2, each explained in run record r17 and in
  Testbench coverage, mutants and scan shift.
- The IR drop takes every TopMetal2 strap pin as an ideal source, and the power figure rests on
  activity without cell delays. The top-level backpressure bound does not catch a data pass that
  waits for a held ACK/RI stream (the unit bench does).

Release 1.2
===========

Release 1.2 makes the ACK/RI pass fast enough for data symbols sent back to back, as a late
functional ECO on release 1.1's signed-off revision A. The released RTL (commit b7b999d),
testbench and scripts stay as they are. The change is the patch ``eco/rdm_uci.patch``, which
``make`` applies to a copy, and ``make uci`` copies the changed cones into release 1.1's final
database (run record r17). Revision B is rebuilt on the ECO's layout.

The figures come from run r17, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 757ef57, which gave SIGNOFF PASS for release 1.1's revision A (the ECO's base), the ECO
(``signoff/rdm_uci.toml``) and revision B. Commit 4f7cbe6 holds their recorded figures. The
release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 4f7cbe6, gave
SIGNOFF PASS for all three with nothing open and the own checks passing on all three layouts
(run record r17). Release 1.1's revision A is the ECO's unchanged base, judged again in the same
run.

.. list-table::
   :header-rows: 1
   :widths: 22 20 19 20 19

   * - target
     - specification
     - release 1.1, revision A
     - release 1.2, revision A (ECO)
     - release 1.2, revision B
   * - core clock
     - 115 MHz (8.695 ns), uncertainty 260 ps
     - met
     - met
     - met
   * - worst setup check, functional
     - 0 ns or more (project aim +0.6 ns)
     - +0.632 ns (``haddr`` into ``hrdata``)
     - +0.644 ns (``haddr`` into ``hrdata``)
     - +0.589 ns (a bit-collection path, open below)
   * - hold, both corners, both modes
     - 0 ns or more, uncertainty 50 ps (project aim +0.03 ns)
     - +0.041 ns (fast corner)
     - +0.050 ns (fast corner)
     - +0.050 ns (fast corner)
   * - scan shift
     - 25 MHz, eight chains
     - setup +15.13 ns; every chain shifts
     - setup +15.14 ns; every chain shifts
     - setup +15.14 ns; every chain shifts
   * - port budgets (LLR, ACK/RI, decoder, AHB)
     - 3.5 / 3.9 / 3.5 / 4.5 ns; decoder 4.3 ns in revision B
     - met
     - met
     - met
   * - core clock insertion delay and skew (own check, slow / fast)
     - 2.7 ns and 0.6 ns at most
     - 2.381 / 0.366 ns, 1.326 / 0.367 ns
     - 2.549 / 0.528 ns, 1.330 / 0.368 ns
     - 2.554 / 0.509 ns, 1.341 / 0.373 ns
   * - clock tree against the start
     - trunk, branches and gates unchanged
     -
     - 2,492 tree buffers and gates unchanged; the 137 new registers on planned leaves with room
       or on 17 new leaves under 3 new branches
     - unchanged against the ECO (sign-off's frozen check)
   * - cells changed by an ECO
     - 5% at most
     -
     - 1,229 added, 449 removed, 2 moved: 2.80% of 44,024
     - 862 added, 78 resized, 257 moved: 2.67% of 44,804
   * - utilization
     - 52%
     - 50.6%
     - 50.9%
     - 51.1%
   * - outline
     - 4:1 strip, die 4,729,300 um2 at most
     - die 4,314.24 x 1,096.20 um (4,729,270 um2)
     - the same
     - the same
   * - cells
     - about 31,000 placed (planned)
     - 44,024 placed, 34,347 synthesized
     - 44,804 placed, 34,732 synthesized
     - 45,666 placed
   * - static IR drop
     - 3% per rail
     - 0.069% (0.83 mV), the straps' pins as ideal sources
     - 0.070% (0.84 mV)
     - 0.070% (0.84 mV)
   * - power at the workload
     - no limit
     - 33.0 mW, 7.80 mW of it in the clock tree (typical corner)
     - 33.8 mW, 8.10 mW in the clock tree
     - 34.0 mW, 8.15 mW in the clock tree
   * - signal layers, TopMetal2 spacing
     - Metal1 to Metal5; 5 um beside lines over 5 um wide
     - Metal2 to Metal5 used; no TopMetal2 line over 5 um wide
     - the same
     - the same
   * - DRC and LVS
     - clean, no waiver
     - no DRC marker (main and extra rules), LVS clean
     - the same
     - the same
   * - collection, sustained workload
     - 2,600 cycles at 8 lanes
     - 1,904 cycles
     - 1,904 cycles
     - patched RTL, as revision A
   * - collection, every run
     - 8,200 cycles
     - 4,703 cycles (symbols of full ACK/RI vectors one period apart)
     - 5,983 cycles (``uci_tready`` held low 3,000 cycles past the last beat); 4,703 with it high
     - patched RTL, as revision A
   * - full ACK/RI vectors, symbols back to back (``uci_burst``)
     - 8,200 cycles
     - 9,242 and 10,012 cycles, run by hand (R24)
     - 3,802 and 3,995 cycles (``bench_uci_burst_cycles`` 3,995)
     - patched RTL, as revision A
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
     - 99.9% and 99.9%
     - patched RTL, as revision A
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 90% and 85%
     - 90% and 85%
     - patched RTL, as revision A

The sign-off command's own report of run r17 and of the release run, shortened:

.. code-block:: text

   run r17, 757ef57, kit's extra DRC rules included:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3752 s
   SIGNOFF PASS rdm: 30 passed; not applicable: frozen, levels, faults, record
   PASS  frozen       6 of 6 items passed, 267 s
           note: clock_tree: frozen.except allows 173 changes
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  rtl          6 of 6 items passed, 935 s
   PASS  drc          3 of 3 items passed, 3621 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rdm_uci: 31 passed; not applicable: levels, faults, record
   PASS  frozen       7 of 7 items passed, 403 s
   PASS  drc          3 of 3 items passed, 3579 s
   SIGNOFF PASS rdm_revb: 31 passed; not applicable: levels, faults, record
   own checks: 9 passed, 0 failed; 11 passed, 0 failed; 11 passed, 0 failed

   release run, 4f7cbe6:
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdm: 31 passed; not applicable: frozen, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdm_uci: 32 passed; not applicable: levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdm_revb: 32 passed; not applicable: levels, faults

Changes from release 1.1 (specification, Release 1.2; run record r17):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (r16)
     - release 1.2 (r17)
   * - ACK/RI pass
     - one LLR pair a cycle after each row's store read; 9,934 cycles for full 16QAM vectors
     - a beat a cycle from a second row buffer, next row read while the current one is sent;
       3,016 cycles for the same vectors
   * - symbol spacing
     - full ACK/RI vectors need symbols one period apart
     - no condition; ``uci_tready`` backpressure delays collection by at most the cycles that
       beats waited at the port
   * - how the change was made
     -
     - patch in ``eco/``, changed cones found by function and copied into release 1.1's
       database; 1,229 cells added, 449 removed, none resized (2.80% of 44,024)
   * - timing ECO margin
     - 0.6 ns, on a reason that did not hold
     - 0.66 ns from the measured gap (router against sign-off within 12 ps on sign-off's
       parasitics); the rest is the detailed route of the changed nets
   * - revision B
     - built on release 1.1's revision A
     - built on the ECO's layout by the same ``make revb``
   * - integration notes
     - no word on fill
     - no fill in the block, the top level's fill duties and the density per layer

Closed in release 1.2: the three configurations are signed off in one run, with the project's
own checks passing on all three layouts. ``uci_burst`` is a sign-off run and meets one symbol
period with the symbols back to back, so the interface no longer asks for symbol spacing (R24).
The change went in as an ECO on release 1.1's database within 2.80% of its standard cells, with
the macros, pins, outline, power grid and the clock tree's trunk, branches, leaves and gates as
released, the ECO's netlist proved equal to the patched RTL, and the ECO's timing at least as
good as release 1.1's aims (+0.644 ns setup, +0.050 ns hold). Revision B's setup was left open,
below. The review findings of release 1.1 are closed (R37 to R40). The timer gap is measured and
its causes set right for the ECO stages, the reason once given against copied clock gates is
corrected, the wire length is split by net class, and the integration notes state the fill
duties and each revision's density.

Open at the release:

- Insertion delay of release 1.1's tree is 2.381 ns against the aim of 2.2 ns (limit 2.7 ns),
  and the ECO's new branches take it to 2.549 ns. Copies of the wide-spread clock gates per
  region, which sign-off's logic checks accept (R38), were not tried (run r14, R28).
- The ECO's clock branches were found by trial: eight attempts in r17 before skew held below
  0.6 ns with its slew within 150 ps. It stands at 0.528 ns at the slow corner, closer to the
  limit than release 1.1's 0.366 ns.
- Revision B's worst setup check is +0.589 ns, short of the project's aim of +0.6 ns (release
  1.1's revision B: +0.632 ns; sign-off's limit of 0 ns is met). Revision B's port ECO rerouted
  a 650 um net that a ``nor2_1`` drives in bit collection, from ``u_bit_collect.g_segment[0]``
  into ``l1_take_a[0]``, and its delay rose from 0.908 to 1.471 ns on the router's timer. The
  port ECO had no setup round on its extracted wires, which would buffer that net (run r17).
  Release 1.3 added that round.
- Release 1.1's own timing ECO keeps its 0.6 ns margin and its hooks, since ``make`` must
  rebuild release 1.1 unchanged. The corrected timer serves only the new ECO stages.
- The design has 44,804 placed cells against the plan's estimate of 31,000 (R20, R26).
- Survivors of the mutant draw are listed with their reasons in run record r17. The six of
  release 1.1 are explained in Testbench coverage, mutants and scan shift.
- The IR drop takes every TopMetal2 strap pin as an ideal source, and the power figure rests on
  activity without cell delays.

Release 1.1
===========

Release 1.1 re-implements revision A from the same RTL and testbench with a planned clock tree,
planned reset and scan enable trees and repair confined to what a limit asks for, and rebuilds
revision B on it. Against release 1.0 the clock tree takes 7.8 mW instead of 13.7 mW (33.0 mW in
all instead of 38.9 mW), the worst setup check is +0.632 ns instead of +0.249 ns, skew is
0.366 ns instead of 0.420 ns, and repair buffers fell from 8,312 to 3,408.

Revision A is signed off on the layout that a clean checkout of commit 9745567 builds (run r16),
and revision B on the layout of commit 1e96c64, whose ECO also repairs hold, with the RTL frozen
at commit b7b999d. Commit 4d11c63 holds the recorded figures of both and builds both layouts.
The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 4d11c63, gave
SIGNOFF PASS for both revisions with nothing open (run record r16). The figures below come from
that release run (``signoff/rdm.toml`` and ``signoff/rdm_revb.toml``) and the project's own
checks on both layouts. Revision A's equal those of run r16.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - specification
     - revision A
     - revision B
   * - core clock
     - 115 MHz (8.695 ns), uncertainty 260 ps
     - met; worst register path +0.863 ns (an SRAM read), reset recovery +5.665 ns
     - met
   * - fabric clock
     - 100 MHz (10 ns), uncertainty 300 ps
     - met; worst check of the block +0.632 ns (``haddr`` into ``hrdata``)
     - +0.632 ns
   * - hold, both corners, both modes
     - 0 ns or more, uncertainty 50 ps
     - +0.041 ns (fast corner)
     - +0.054 ns (fast corner)
   * - scan shift
     - 25 MHz, eight chains
     - setup +15.13 ns; every chain shifts
     - the same
   * - port budgets (LLR, ACK/RI, decoder, AHB)
     - 3.5 / 3.9 / 3.5 / 4.5 ns; decoder 4.3 ns in revision B
     - met
     - met, decoder ports +1.361 ns setup, +0.265 ns hold
   * - core clock insertion delay and skew (own check, slow / fast)
     - 2.7 ns and 0.6 ns at most
     - 2.381 / 0.366 ns, 1.326 / 0.367 ns
     - 2.395 / 0.362 ns, 1.338 / 0.375 ns
   * - clock tree in revision B
     - unchanged
     -
     - buffers, gates, places and sinks unchanged (sign-off's frozen check)
   * - cells changed by the ECO
     - 5% at most
     -
     - 1,203 of 44,024 added, resized or moved (2.73%), none removed
   * - utilization
     - 52%
     - 50.6%
     - 50.8%
   * - outline
     - 4:1 strip, die 4,729,300 um2 at most
     - core 4,294.08 x 1,073.52 um, die 4,314.24 x 1,096.20 um (4,729,270 um2)
     - the same
   * - cells
     - about 31,000 placed (planned)
     - 44,024 placed, 34,347 synthesized
     - 44,892 placed
   * - static IR drop
     - 3% per rail
     - 0.069% (0.83 mV), the straps' pins as ideal sources
     - 0.069%
   * - power at the workload
     - no limit
     - 33.0 mW (typical corner), 7.8 mW of it in the clock tree
     - 33.2 mW
   * - signal layers
     - Metal1 to Metal5
     - Metal2 to Metal5 used
     - the same
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide
     - no TopMetal2 line is over 5 um wide (4 um straps)
     - the same
   * - DRC and LVS
     - clean, no waiver
     - no DRC marker (main and extra rules, run r16), LVS clean
     - no DRC marker (main rules in the release run; extra rules in a DRC run of their own, run
       record r16), LVS clean
   * - collection, sustained workload
     - 2,600 cycles at 8 lanes
     - 1,904 cycles
     - same RTL
   * - collection, every run, worst legal subframes included
     - 8,200 cycles
     - 4,703 cycles
     - same RTL
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
     - same RTL
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 90% and 85%
     - same RTL

The sign-off command's own report of run r16 and of the release run, shortened:

.. code-block:: text

   run r16, 9745567:
   PASS  drc          3 of 3 items passed, 3580 s
   SIGNOFF PASS rdm: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rdm_revb: 31 passed; not applicable: levels, faults, record

   release run, 4d11c63:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1031 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdm: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       7 of 7 items passed, 579 s
   PASS  drc          3 of 3 items passed, 1189 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_revb: 32 passed; not applicable: levels, faults

Changes from release 1.0 (specification, Clocking; run records r14 to r16):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (r13)
     - release 1.1 (r16)
   * - clock tree
     - tree builder below the trunk, ``inv_16`` leaves, 2,472 buffers and inverters
     - planned levels of ``buf_2`` to ``buf_16`` below an eight-region trunk, balanced at group
       and region roots, 2,389 buffers and inverters
   * - clock tree power
     - 13.70 mW
     - 7.80 mW
   * - core reset and scan enable
     - repair chains up to 35 and 27 deep
     - planned trees, five cells from the reset multiplexer to any reset pin
   * - raw reset ports' check
     - input delay from the mean clock arrival, max delay from the edge: +0.249 ns
     - both from the edge: +2.719 ns
   * - repair buffers
     - 8,312
     - 3,408 (``make repair-classes`` sorts them by step and net)
   * - hand-off views
     - functional models
     - functional models and shift-mode models at slow and fast corners
   * - sign-off configurations
     - revision B listed bit collection as retimed
     - shared entries in ``signoff/rdm.common.toml``, no retimed entry

Closed in release 1.1: both revisions are signed off, with the project's own checks passing on
both layouts. The clock tree, the reset and scan enable distribution and the repair are planned
and measured (runs r14 to r16). Clock power is 43% lower, skew meets the 0.42 ns aim, reset
recovery exceeds the SRAM reads' slack, and no reset path goes deeper than its tree. Every legal
subframe of the standard that the testbench runs is collected within one symbol period, and
``make views`` builds every hand-off view of both revisions, each read back (integration notes).

Open at the release:

- Insertion delay is 2.381 ns against the aim of 2.2 ns (limit 2.7 ns), after four attempts.
  The trunk takes 0.9 to 1.0 ns to the regions, and the clock gates whose registers spread over
  2 mm or more need about 1.3 ns below them. Copies of those gates for each region were not
  tried (run r14, R28).
- Standard cells rose from 43,706 to 44,021, because synthesis's 1,714 buffers now stay and the
  tied reset pins get 1,036 tie cells where 1,294 buffers stood. The design has 44,024 placed
  cells against the plan's estimate of 31,000 (R20, R26).
- The bounds on collection assume that each symbol arrives one symbol period after the one
  before, as the interface states. With full ACK/RI vectors and symbols sent back to back,
  collection takes 9,242 cycles, over one symbol period (review finding R24; the ``uci_burst``
  test, run by hand, shows it). Release 1.2 closed this.
- Six mutants survive, each explained in Testbench coverage, mutants and scan shift.
- The IR drop takes every TopMetal2 strap pin as an ideal source, and the power figure rests on
  activity without cell delays.

Release 1.0
===========

Release 1.0 holds two revisions, which differ only at the decoder read port. Revision A has it
on the west third of the south edge with 3.5 ns budgets and feeds the current top-level trial.
Revision B moves it to the east third with 4.3 ns budgets, as an ECO on revision A's routed
database. Both are signed off on the layouts that a clean checkout builds (run r13, commits
f2cc437 and ea18ace, which build the same layouts), with the RTL frozen at commit b7b999d. The
release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ea18ace, gave
SIGNOFF PASS for both revisions with nothing open.

The figures come from the whole sign-off runs of run r13 (``signoff/rdm.toml`` and
``signoff/rdm_revb.toml``) and the project's own checks, whose verdicts were SIGNOFF PASS for
both revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - specification
     - revision A
     - revision B
   * - core clock
     - 115 MHz (8.695 ns), uncertainty 260 ps
     - +0.249 ns (a reset recovery check; setup proper +0.754 ns)
     - +0.248 ns
   * - fabric clock
     - 100 MHz (10 ns), uncertainty 300 ps
     - met
     - met
   * - hold, both corners, both modes
     - 0 ns or more, uncertainty 50 ps
     - +0.030 ns (fast corner)
     - +0.030 ns (fast corner)
   * - scan shift
     - 25 MHz, eight chains
     - setup +15.18 ns; every chain shifts
     - the same
   * - port budgets (LLR, ACK/RI, decoder, AHB)
     - 3.5 / 3.9 / 3.5 / 4.5 ns; decoder 4.3 ns in revision B
     - met
     - met, decoder ports +1.239 ns setup, +0.187 ns hold
   * - core clock insertion delay and skew (own check, slow / fast)
     - 2.7 ns and 0.6 ns at most
     - 2.521 / 0.420 ns, 1.288 / 0.322 ns
     - 2.524 / 0.424 ns, 1.296 / 0.330 ns
   * - clock tree in revision B
     - unchanged
     -
     - buffers, gates, places and sinks unchanged (sign-off's frozen check)
   * - cells changed by the ECO
     - 5% at most
     -
     - 890 of 43,721 added, resized or moved (2.04%), none removed
   * - utilization
     - 52%
     - 51.4%
     - 51.5%
   * - outline
     - 4:1 strip, die 4,729,300 um2 at most
     - core 4,294.08 x 1,073.52 um, die 4,314.24 x 1,096.20 um (4,729,270 um2)
     - the same
   * - cells
     - about 31,000 placed (planned)
     - 43,721 placed, 34,347 synthesized
     - 44,143 placed
   * - static IR drop
     - 3% per rail
     - 0.076% (0.91 mV), the straps' pins as ideal sources
     - 0.076%
   * - power at the workload
     - no limit
     - 38.9 mW (typical corner)
     - 39.0 mW
   * - signal layers
     - Metal1 to Metal5
     - Metal2 to Metal5 used
     - the same
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide
     - no TopMetal2 line is over 5 um wide (4 um straps)
     - the same
   * - DRC and LVS
     - clean, no waiver
     - no DRC marker (main and extra rules), LVS clean
     - the same
   * - collection, sustained workload
     - 2,600 cycles at 8 lanes
     - 1,904 cycles
     - same RTL
   * - collection, every run, worst legal subframes included
     - 8,200 cycles
     - 4,703 cycles
     - same RTL
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
     - same RTL
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 90% and 85%
     - same RTL

The sign-off command's own report of run r13, shortened:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3162 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rdm: 29 passed; not applicable: lock, frozen, levels, faults, record
   PASS  frozen       7 of 7 items passed, 290 s
   PASS  drc          3 of 3 items passed, 3186 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rdm_revb: 30 passed; not applicable: lock, levels, faults, record

   release run, ea18ace:
   SIGNOFF PASS rdm: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rdm_revb: 32 passed; not applicable: levels, faults

Closed in release 1.0: both revisions are signed off, with the project's own checks passing on
both layouts. Every legal subframe of the standard that the testbench runs is collected within
one symbol period, the largest ACK and RI vectors meet 2,600 cycles, no x reaches the
equivalence reference, and sign-off's RTL comparison needs no exception. ``make views`` builds
every hand-off view of both revisions, and each is read back (integration notes).

Open at the release:

- The bounds on collection assume that each symbol arrives one symbol period after the one
  before, as the interface states. With full ACK/RI vectors and symbols sent back to back,
  collection takes 9,242 cycles, over one symbol period (review finding R24; the ``uci_burst``
  test, run by hand, shows it).
- The design has 43,721 placed cells against the plan's estimate of 31,000 (R20, R26).
- Setup slack is +0.249 ns, down from +0.909 ns at the first freeze, and insertion delay is
  2.521 ns against the 2.7 ns limit.
- Six mutants survive, each explained in Testbench coverage, mutants and scan shift.
- The IR drop takes every TopMetal2 strap pin as an ideal source, and the power figure rests on
  activity without cell delays.
