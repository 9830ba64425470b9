r39: sign-off of release 1.10, revision D with its data pass from symbol 11
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 42f3edd, with an empty
build folder, rebuilt revisions A, B, C and C1 to their hashes, built revision D from its copy
(the C1 copy with the testbench patch, ``eco/rdm_revd.patch`` and
``eco/rdm_revd_collect.patch``) and ran sign-off on both of revision D's configurations two at a
time. Revision D's final DEF was the same as the working build's in run r38 (sha256
2139e6c3...). The run took 102 minutes.

Sign-off
--------

Both configurations gave SIGNOFF OPEN, 30 checks passed and the goal on the workload run's
collection time open:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 1119 s
   PASS  mutants      2 of 2 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 4246 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_collect_cycles: 4020 (at most 2600) [open: legal 14,400-LLR subframes of
           small repeated blocks over 2,600 cycles: ...]
   figures: ... cell_area_um2=1.004e+06 power_mw=18.634 period_ns=8.695 setup_slack_ns=0.67619
            hold_slack_ns=0.047197
   SIGNOFF OPEN rdm_revd (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record
   ...
   figures: ... power_mw=19.841 period_ns=8.138 setup_slack_ns=0.11919 hold_slack_ns=0.047197
   SIGNOFF OPEN rdm_revd_fast (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record

The open goal is the one that the workload run's known misses fail by design: four QPSK users of
K = 40 on 3 PRBs beside 16QAM and 64QAM users (3,428 cycles in user order, 4,020 in descending
order) and the eight small-block users in descending order (3,162). Every other subframe of the
run meets the bound, the slowest at 2,560 cycles, and the bench's twelve runs pass, on the RTL
and on both netlists from four starts. The DRC deck ran its 862 rules with the kit's extra rules
and left no marker, LVS was clean, and the decoder fault of the configuration was caught.
Coverage was 99.94% of lines and 99.73% of branches, and the mutants 93.3% of 30 and 85.0% of
20, with the five survivors of release 1.9. ``runs/signoff.csv`` holds the 16 figures of each
configuration (commit 1c9d856).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.9 (r37)
     - release 1.10 (r39)
   * - setup at 115 / 122.88 MHz
     - +0.626 / +0.133 ns
     - +0.676 / +0.119 ns
   * - hold, fast corner
     - +0.050 ns
     - +0.047 ns
   * - cell area
     - 1,009,354 um2
     - 1,003,980 um2
   * - power at 115 / 122.88 MHz
     - 18.63 / 19.83 mW
     - 18.63 / 19.84 mW
   * - IR drop, worst rail, 115 / 122.88 MHz
     - 0.048 / 0.051%
     - 0.083 / 0.088%
   * - workload ``collect_cycles``, ``uci_burst``, longest
     - 2,584, 2,896, 5,983
     - 4,020 (2,560 without the known misses), 2,611, 5,983

Own checks
----------

Revision D's own checks gave 19 passed, none failed and 2 skipped (no ECO start). The new check
of the tests on release 1.9's RTL saw the six subframes miss the bound (2,708, 2,756, 3,187,
2,965, 3,187 and 2,965 cycles), and the check on the C1 RTL its eight misses and the resets
run's 14 lost transfers. The clock check read 2.503 / 0.380 ns at slow and 1.099 / 0.202 ns at
fast, 53 ps over the 2.45 ns aim of insertion delay (limit 2.7 ns). The models' mean arrivals were
within 14 ps of revision B's, and the abstract matched revision B's 362 pins and 389 shapes.
``make port-arcs-revd`` on this checkout's views gave PORT ARCS PASS, 30 rows.

No release run was made: ``--release`` fails on an open item. CI on 42f3edd (``.ci/run`` with an
empty ``HOME`` on a clean checkout, the machine also running this record) passed 22 of 22 steps
in 16 min 34 s, and on 9e3af0c, after the change of the SRAM access count below, 22 of 22 in 17
min 49 s.

Counted SRAM power
------------------

``make power-handoff`` takes a sign-off output whose verdict passed, or a power-only run, so it
read power-only sign-off runs of this checkout's layout (``--only power``, both passed). It first
refused revision D's counts from the C1 copy, since they no longer agree with revision D's
enable duties (2,048 reads of ``u_bank_p0`` against 2,040.1), and then revision D's own counts
over its whole workload run (3.3 ms against the 493 us window). Commit c47903c counts revision D
on its own copy up to sign-off's power window: 28.447 mW at 115 MHz and 30.328 mW at 122.88 MHz
with the accesses counted (sign-off's 18.634 and 19.841 mW, of which 4.803 and 5.131 mW in the
SRAMs, which the count puts at 14.617 and 15.618 mW).
