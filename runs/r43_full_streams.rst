r43: release 1.14, room for the scratch region in full streams
===============================================================

Release 1.13 left one kind of legal 14,400-LLR subframe over the 2,600-cycle bound (review
finding AA4): two 64QAM users of K = 6,016 beside two QPSK users of K = 40 fill 1,020 of each
stream's 1,024 words, the K = 40 blocks find no room for their scratch region above the
subframe's words and keep their column passes. This run covers the mend on revision D's copy,
its three reviews, and the trial layouts that led to the layout of record run r44.

Tests first
-----------

The workload run holds subframes 30 to 32 to 2,600 cycles instead of one symbol period and adds
subframe 36, the same four kinds of users on users 0, 5, 6 and 7 with a fixed order of blocks in
each symbol (``eco/rdm_revd_bench.patch``). On release 1.13's copy (``make
test-revd-bench-release113``):

.. code-block:: text

   [workload] subframe 30 collected, 2726 cycles after its last beat
   [workload] subframe 31 collected, 2885 cycles after its last beat
   [workload] subframe 32 collected, 2785 cycles after its last beat
   [workload] subframe 36 collected, 2917 cycles after its last beat
   PASS: subframes 30, 31, 32 and 36 of the workload run miss the 2,600-cycle bound on release 1.13's RTL

The mend in four forms
----------------------

No region of the banks is always free, but one can be kept free: the words of users that are
not collected yet. Every form sizes all blocks once at the start of the data pass
(``eco/rdm_revd_full.patch``), which gives the subframe's words before the row reader chooses.

.. list-table::
   :header-rows: 1

   * - form
     - rule in streams of more than 872 words
     - what a review run showed
   * - 1
     - every combining block goes first, the row reader waits for it, its region is the first
       run of 152 free words among the users not yet read
     - AA9: full subframes whose region fitted at the top lost the large users' reading during
       symbol 11, 2,621 cycles against 2,230 on release 1.13
   * - 2
     - only combining blocks without room at the top are named and go first
     - AA10: a named block last in symbol 11 left the large users after the last beat, 2,648
       against 1,942 (exactly 14,400 data LLRs)
   * - 3
     - blocks of at most four rows and four passes or more are named, 32 words are kept for
       them, only users that start there wait
     - AA11: a 64QAM user of 20 PRBs with full ACK and RI vectors waited for a named block of
       five passes, 2,626 against 2,158
   * - 4 (release 1.14)
     - as 3, from eight passes on
     - no subframe over the bound but one of 9,792 data LLRs (below)

Form 4, run on the reviews' generators and cases with this release's copy (the reviewers'
testbench tasks, not committed, each subframe's words all compared with the model):

.. list-table::
   :header-rows: 1

   * - set
     - subframes
     - largest, release 1.14
     - largest, release 1.13
   * - exactly 14,400 data LLRs, full streams (two sets)
     - 400
     - 2,253 and 2,075
     - 2,284 and 2,071
   * - full streams, named block last in each symbol (two sets)
     - 500
     - 2,470 and 2,550
     - 2,469 and 2,549
   * - fixed cases D0 to D15, five orders, two spacings
     - 140
     - 2,493
     - 3,048 (D2, K = 40 at 13 passes)
   * - grid of the held-back shape, and its 14 misses of form 3
     - 364 and 14
     - 2,338 and 2,305
     - 2,236 for the 14
   * - blocks of five to 19 rows, eight to 27 passes (three sets)
     - 915
     - 2,531
     - 2,531
   * - named blocks, random shapes (two sets, and a focused set)
     - 440 and 146
     - 2,401 and 2,438
     - 2,853 (five over the bound)
   * - other generated sets
     - 553
     - 2,715 (the subframe below)
     - 2,700 on that subframe

The one subframe over 2,600 cycles has 9,792 data LLRs with full ACK and RI vectors (64QAM
K = 2,432 on 2 PRBs, 16QAM K = 4,416 on 16 and K = 4,992 on 5, beside QPSK K = 80 on 2 PRBs) in
descending order, so its bound is one symbol period; release 1.13 takes 2,700 cycles there. Every
result line of these runs reports 0 mismatches and 1,024 words read. The reviews also ran core
resets and abandonments at every phase of the two sizing walks, of a named block's passes and
read-back, and while a user was held back: no subframe was lost, hung or wrong.

The workload run's new subframes 37 (AA9's case) and 38 (AA10's) take 2,228 and 1,956 cycles;
the second form took 2,621 and 2,648.

Trial layouts
-------------

Each form was laid out from its netlist with the flow as committed (8 threads, about ten
minutes). The cell-area bar is revision A's 1,009,786 um2.

.. list-table::
   :header-rows: 1

   * - netlist and flow
     - timing ECO's start, buffers it added
     - cell area (um2)
     - what followed
   * - form 1
     - -0.896 ns, 2,080
     - 1,012,705
     - the walk's G' multiplexers reached the combine decision and the full-stream compare the
       reader's choice: both registered
   * - form 1, shorter paths
     - not read, 1,300
     - 1,008,387
     - ``fab_clk``'s mean read -0.084 ns with no root pad and +0.067 ns with a ``buf_2``: the
       round also tries one ``buf_8`` or ``buf_4`` pad (+0.017 ns)
   * - form 2
     - not read, 1,337
     - 1,004,122
     - sign-off's slack check failed by 0.055 ns on ``fab_rst_n`` into the link reset
       synchronizer: the round feeds its gate from the tree's drive buffer (+0.662 ns)
   * - form 3
     - -1.456 ns, 1,657
     - 1,010,240
     - the naming decision and the reader's choice on the worst paths: decision from a
       register, one mask to the reader
   * - form 3, shorter paths
     - -2.478 ns, 1,763
     - 1,015,050
     - setup repair after the tree and on global routes aimed at 0.4 ns
   * - the same, repair at 0.4 ns
     - -1.208 ns, 1,608
     - 1,013,792
     - form 4, and the block setup's logic without a separate search: 1,376 um2 of synthesis
       over release 1.13's instead of 1,997
   * - form 4, repair at 0.4 ns
     - -0.778 ns, 1,264
     - 1,007,397
     - laid out in record run r44

On the first layout the ECO's setup repair was tried on the routed database with other
settings. Changing a few cells at a time reached +0.257 ns at 1,001,877 um2, and the buffering
that follows to reach the 0.66 ns margin cost about 11,000 um2 whatever came before it (few-cell
steps first: 1,012,112; a 0.60 ns margin: 1,013,039; on form 3's layout, higher effort or sizing
first changed nothing). The buffers go to bit collection's decision cone (the take of each cycle
into the segment queue and the group buffer), which reached the ECO up to 2.5 ns late on its
routed wires while the global-route estimate read it positive. None of these settings was
adopted.

Sign-off's slack check on form 2's layout:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 87 s
           fail recovery/func/slow_1p08V_125C: -0.055206 ns (at least 0), fab_rst_n to u_link_reset_core.released$_DFF_PN0_/RESET_B

Sign-off counts ``fab_rst_n``'s 5.0 ns outside delay from the fabric clock's arrival at the
registers (1.438 ns) on that path's one-period bound, where the router's timer counts it from the
pin and read +1.56 ns. The link reset synchronizer sits at ``core_rst_n``'s pin, 1.7 mm from
``fab_rst_n``'s, and its gate took ``fab_rst_n`` from a leaf of the port's reset tree, three
buffer levels down.

What was not run
----------------

The reviews' sweeps ran at ``LANES`` = 8 with ``uci_tready`` high, on the RTL only. No proof
covers every legal mix and order of users, and the mend's figures are measured bounds.
