r42: release 1.13, long combined blocks beside ACK/RI vectors, full streams, and clock roots
=============================================================================================

Three points were open after release 1.12. A review found two kinds of legal 14,400-LLR subframe
over the 2,600-cycle bound that the workload run did not send (AA4, AA5), and release 1.12's
layout failed the project's own check of mean clock arrivals against revision B's, which the
README did not say.

Tests first
-----------

The workload run now sends both kinds as its subframes 30 to 34 (``eco/rdm_revd_bench.patch``):
two 64QAM users of K = 6,016 on 8 and 5 PRBs beside QPSK K = 40 on 5 and 6 PRBs in user,
descending and shuffled order, and one 16QAM user on 25 PRBs with a full ACK vector at K = 1,024
and 1,184. On release 1.12's copy they take:

.. code-block:: text

   [workload] subframe 30 collected, 2726 cycles after its last beat
   [workload] subframe 31 collected, 2885 cycles after its last beat
   [workload] subframe 32 collected, 2785 cycles after its last beat
   [workload] subframe 33 collected, 2671 cycles after its last beat
   [workload] subframe 34 collected, 2808 cycles after its last beat

``make test-revd-bench-release112`` requires all five to miss on that copy.

Long blocks beside ACK/RI vectors (AA5)
---------------------------------------

A block of more than four rows was combined from four passes at any length. Its read-back of
3 (K + 4) sums at six a cycle follows the data pass, and a full ACK vector makes the data pass
slow, so the read-back added 600 to 800 cycles. A first mend combined such a block only for a
user without ACK or RI vectors. It took subframes 33 and 34 to 1,844 and 1,846 cycles, but a
separate reading of it (review finding AA8) showed one 16QAM user of K = 200 on 25 PRBs with the
two ACK symbols of one ACK bit at 2,610 cycles, against 1,194 on release 1.12: the block has
seven rows and 23.5 passes, and its column passes are slow with or without ACK. The reviewers'
sweeps of every legal K from 168 to 1,184 showed the cost set by length instead. Our own sweep of
the same user, rv 1 to 3:

.. list-table::
   :header-rows: 1

   * - K (rows)
     - no ACK, combined / column passes
     - Q'_ACK 1,200, combined / column passes
   * - 592 (19)
     - 1,503 / not run
     - 2,330 / not run
   * - 608 (20)
     - 1,500 / 1,287
     - 2,340 / 1,856
   * - 1,024 (33)
     - 1,834 / 1,225
     - 2,671 / 1,844
   * - 1,184 (38)
     - 1,964 / 1,209
     - 2,808 / 1,846

So release 1.13 (``eco/rdm_revd_long.patch``) keeps the column passes for a block of 20 rows or
more, K of 608 and up, and combines shorter blocks as release 1.12 did. K = 200 with the two ACK
symbols is the workload run's new subframe 35 (1,194 cycles). Every other subframe of the run
takes release 1.12's cycles. The reviewers' 621 sweep subframes, run again on this RTL, all meet
the bound, the largest at 2,322 cycles. The unit benches of the copy pass.

Full streams (AA4), not mended
------------------------------

Two K = 6,016 blocks take 504 words of each stream, and the subframe 1,020 of the 1,024, so the
11-word scratch region of a K = 40 block does not fit above them, and those blocks keep their
column passes. No place was found that is always free. Two full users and two blocks of three
rows fill all 1,024 words, the free tops of the three streams together hold 12 words, too few
for K = 48, and a block's own words would be overwritten by its read-back before they are read.
The deinterleave store has free words, but using them needs a second write and read path from
bit collection to the store, and a register buffer for a two-row block's 192 sums is about ten
times the cell area left under the bar. The workload run holds subframes 30 to 32 to one symbol
period, so that coverage and mutants keep a passing baseline, and its ``collect_cycles`` figure,
2,885, carries the miss to sign-off's goal, which ``tb/pending`` lists.

Mean clock arrivals
-------------------

A rebuild of release 1.12 reproduced the failing check. Timing each stage as the models do, with
an ideal edge at the pin, against release 1.10's layout (run r39):

.. list-table::
   :header-rows: 1

   * - stage, slow / typ / fast (ns)
     - r39 ``core_clk``
     - r41 ``core_clk``
     - r39 ``fab_clk``
     - r41 ``fab_clk``
   * - after routing
     - 1.932 / 1.245 / 0.857
     - 1.959 / 1.246 / 0.847
     - 1.283 / 0.813 / 0.548
     - 1.349 / 0.851 / 0.571
   * - after the timing ECO
     - 1.940 / 1.250 / 0.861
     - 2.037 / 1.296 / 0.881
     - 1.294 / 0.819 / 0.552
     - 1.359 / 0.857 / 0.575
   * - final
     - 2.093 / 1.339 / 0.909
     - 2.192 / 1.386 / 0.931
     - 1.286 / 0.814 / 0.549
     - 1.371 / 0.865 / 0.580

The new netlist's tree comes out later on both clocks, and the ECO's region trim balances to the
latest region, which on r41's wider spread added 78 ps to ``core_clk`` (8 ps in r39). The round
then set the entry buffer to the ``buf_4`` chosen by hand for release 1.9's tree, which moved the
root's output by 0.18 ns at the slow corner. Neither of release 1.12's flow changes touched a
clock net: the repair records name none. The round now reads each clock's mean at the slow and
fast corners with an ideal edge at the pin, lets a late clock's padded groups give up a delay
cell, and times every candidate root (a ``buf_16``, ``buf_8`` or ``buf_4`` entry for
``core_clk``, up to two ``buf_2`` pads at either pin), keeping the one nearest revision B's. On
release 1.12's netlist that gave -14 / -29 / -32 ps for ``core_clk`` and +13 / +11 / +10 ps for
``fab_clk``, with the rest of A to C1 rebuilt to their hashes. On release 1.13's netlist the round
logs:

.. code-block:: text

   clock: core_clk takes root sg13g2_buf_8 with 0 pads, -0.006 ns at slow and -0.008 ns at fast against revision B
   clock: fab_clk takes root sg13g2_buf_16 with 1 pads, -0.007 ns at slow and +0.008 ns at fast against revision B

and the models' check:

.. code-block:: text

   slow    core_clk      2.117     2.092     +0.025
   slow    fab_clk       1.307     1.300     +0.007
   typ     core_clk      1.340     1.346     -0.006
   typ     fab_clk       0.830     0.818     +0.012
   fast    core_clk      0.905     0.923     -0.018
   fast    fab_clk       0.558     0.546     +0.012
   CLOCK MEANS PASS: revD within 0.025 ns of revB for both clocks at slow, typ, fast (limit 0.050 ns)

On the first layout of release 1.13's netlist with the old root (the length rule's netlist, before
the round's change) the same check read +0.134 ns for ``core_clk`` and -0.146 ns for ``fab_clk``
at the slow corner, so the means move by more than the limit from one netlist to the next, and a
fixed root cannot hold them.

Layout
------

Revision D was laid out anew from the copy's netlist (8 threads, about five minutes from
synthesis to the round). The routed layout started the timing ECO at -1.306 ns (TNS -118 ns, a
path from ``llr_left`` through the block setup's sequence into ``block``), against -0.211 ns for
release 1.12's netlist, so the ECO added 1,424 buffers where release 1.12's took 684. The flow's
gate passed: setup +0.714 ns at the slow corner (``u_bit_collect.u_setup.combine``), hold +0.055
ns at the fast one. The final layout holds 47,047 cells on 1,009,051 um2, 735 um2 under revision
A's 1,009,786 (release 1.12: 1,003,133). The added area is the ECO's setup repair, which was not
traced further.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 2a45d49 rebuilt every earlier
layout to its hash (A to C1 ran again from the round's library change) and revision D to the
working build's final DEF (sha256 b86a8073...b1), then ran both configurations two at a time.
Its build folder was a copy of the working build of the same commit. The run took about 150
minutes, 103 of them in the DRC deck. Both configurations gave SIGNOFF OPEN:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 2655 s
   PASS  drc          3 of 3 items passed, 6141 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_collect_cycles: 2885 (at most 2600) [open: legal 14,400-LLR subframes that fill the streams ...]
   figures: ... cell_area_um2=1.0091e+06 power_mw=19.395 period_ns=8.695 setup_slack_ns=0.64041 hold_slack_ns=0.055839
   SIGNOFF OPEN rdm_revd (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, record
   figures: ... power_mw=20.654 period_ns=8.138 setup_slack_ns=0.15722 hold_slack_ns=0.055839
   SIGNOFF OPEN rdm_revd_fast (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, record

The worst setup at 115 MHz is the recovery of ``fab_rst_n`` into ``u_link_reset_core`` at +0.640
ns (release 1.12: +0.194 ns); the worst register path is the block setup's ``combine`` at +0.714
ns, and at 122.88 MHz +0.157 ns. Coverage was 99.95% of lines and 99.76% of branches, the
mutants 93.3% of 30 and 85.0% of 20 with release 1.12's five survivors (4, 32, 91, 96, 99). IR
drop was 0.058% and 0.060% at 115 MHz. The project's own checks then passed, 21 of them, with
eco-change and its bad input skipped (no ECO start):

.. code-block:: text

   pass core_clk at slow: insertion delay 2.604 ns (limit 2.7), skew 0.474 ns (limit 0.6)
   pass core_clk at fast: insertion delay 1.167 ns (limit 2.7), skew 0.256 ns (limit 0.6)
   CLOCK MEANS PASS: revD within 0.025 ns of revB for both clocks at slow, typ, fast (limit 0.050 ns)
   21 passed, 0 failed, 2 skipped

.. list-table::
   :header-rows: 1

   * - revision D
     - run r41 (release 1.12)
     - run r42 (release 1.13)
   * - mean ``core_clk`` / ``fab_clk`` arrival against revision B, slow
     - +0.100 / +0.071 ns (check failed)
     - +0.025 / +0.007 ns
   * - insertion delay / skew, ``core_clk``, slow
     - 2.516 / 0.300 ns
     - 2.604 / 0.474 ns
   * - worst setup, 115 / 122.88 MHz
     - +0.194 / +0.146 ns
     - +0.640 / +0.157 ns
   * - cell area
     - 1,003,133 um2
     - 1,009,051 um2
   * - power, 115 / 122.88 MHz
     - 19.35 / 20.61 mW
     - 19.40 / 20.65 mW
   * - ``collect_cycles``
     - 2,322 (the workload run of release 1.12)
     - 2,885 (the full-stream subframes; every other 2,322 at most)

The insertion delay rose with the means, which now match revision B's (its own 2.551 ns on the
older clock check), and is 154 ps over the 2.45 ns aim; the skew is 54 ps over the 0.42 ns aim.
Neither was worked on in this release. CI (``.ci/run`` with an empty HOME on a clean clone of
2a45d49) passed 22 of 22.
