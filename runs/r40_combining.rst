r40: combining small repeated blocks, revision D's RTL and its first layout
===========================================================================

Counters on copies of revision D's RTL (the testbench's workload subframes, Verilator, LANES =
8) showed where release 1.10 spent its time on legal subframes of small repeated blocks. A QPSK
user of K = 40 on 3 PRBs took 516 cycles for 864 LLRs, 459 of them cycles in which bit
collection took an average of 1.9 lanes: every two-row column is a word of its own, and a stream
closes one word a cycle. The 64QAM user of K = 432 on 12 PRBs took 1,731 cycles for 10,368 LLRs.
The bank queues stalled bit collection in fewer than 10% of its cycles, so a deeper queue or a
faster walk alone would not have helped. In descending order the data pass waited for user 0,
whose blocks came last.

Fix and figures
---------------

Release 1.11 (``eco/rdm_revd_combine.patch``, specification, Release 1.11) combines a user's
only block that brings four buffers or more in a scratch region of stream 0, takes the users in
the order their symbol 11 is stored, holds data reads back while the ACK/RI pass wants the port,
and cuts the stream writers' queues from five words to four. Collection cycles after the last
beat:

.. list-table::
   :header-rows: 1

   * - subframe
     - release 1.10
     - combining only
     - combining and arrival order
     - release 1.11
   * - four QPSK K = 40 users, 16QAM, 64QAM: user / descending order
     - 3,428 / 4,020
     - 2,021 / 2,657
     - 2,023 / 1,947
     - 2,064 / 1,992
   * - eight users: user / descending order
     - 2,560 / 3,162
     - 2,000 / 2,660
     - 2,021 / 1,987
     - 2,059 / 2,014
   * - five 16QAM users with ACK/RI, 64QAM: user / descending order
     - 2,343 / 2,709
     - 2,279 / 2,783
     - 2,300 / 2,711
     - 2,085 / 2,286
   * - 64QAM and QPSK with ACK/RI: user / descending order
     - 2,730 / 2,765
     - 1,960 / 1,999
     - 1,978 / 1,948
     - 2,000 / 2,010

With combining and the arrival order the five-user subframe was still held by the ACK/RI pass,
which got the store's port only as data rows were taken: a data read waiting for the row buffer
held the port. A first rule that always held data reads back until the buffer's last but one
window cost the data-bound subframes about 300 cycles (2,332 and 2,283 in user order), so the
rule applies only while the ACK/RI pass wants the port. A queue of four words alone, on release
1.10's copy, added 81, 79, 57, 13 and 26 cycles to the subframes above.

CI (``.ci/run`` with an empty HOME, on a clone of 3268bc3 with these patches): 22 passed, 0
failed. Revision D's function with coverage and mutants passed, and the workload run's figures
were ``bench_collect_cycles=2351`` and ``bench_uci_burst_cycles=2771`` (release 1.10: 2,611). The
unit benches of the copy pass. The power copy's bit collection bench, which holds the walker and
stream writers to the ID copy's in every cycle, now fails by design and is left out of
``make revd-unit``, as the row reader's and control's were.

Layout
------

Revision D laid out from the copy's netlist in the same clone (default settings, 8 threads):

.. code-block:: text

   slow: setup WNS 0.713 TNS 0.000, hold WNS 0.206 TNS 0.000 ns
   fast: setup WNS 2.815 TNS 0.000, hold WNS 0.064 TNS 0.000 ns

Its 46,707 cells take 1,012,148 um2 by the kit's cell sizes, against revision A's 1,009,786 and
release 1.10's 1,003,980. Synthesis put the change at +2,849 um2 (the lane crossbar -10,874, bit
collection +3,725, the rest in logic that flattening leaves without a unit), so most of the
growth came in the layout. Against release 1.10's final layout by cell names, the logic cells
grew by 10,814 um2, the scan flip-flops shrank by 7,537 (119 fewer), and the buffers of
electrical repair (fanout, load and slew) grew by 5,009, most likely on the bank read data that
the read-back now also loads; this has not been traced further. Sign-off was not run, and the
final DEF (sha256 f0a30823...) is not the release's.
