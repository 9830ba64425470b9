r38: collection from symbol 11, the trial before sign-off
=========================================================

The work of release 1.10 on copies of revision D's RTL and on the working build of main,
commits ebc763a to a0b24bd, before the sign-off run on a clean checkout (run r39). Cycle counts
are from the testbench in Verilator at 8.695 ns (8.138 ns gave the same counts), counted from the
last beat taken to ``dec_ready``.

Where the time went
-------------------

Release 1.9's RTL with counters on its internal handshakes showed that both kinds of subframe
spend most of their time after the last beat in bit collection, and that the data pass starts
only then:

.. code-block:: text

   uci_heavy 0:     data pass 2,674 cycles, bit collection without a group 300, back-pressure 514,
                    ACK/RI pass done 2,624 after the last beat
   uci_heavy 1:     ACK/RI pass done 2,750 after the last beat, 30 after the data pass
   small_blocks 0:  K = 40 users 350, 356 and 340 cycles each for 576 LLRs (72 when streaming),
                    the K = 168 users 707 for 4,032, the K = 432 users 1,389 for 8,640

A K = 40 pass closes one bank word a column, and on a repetition pass each close is a read and a
write of a single-port bank, so a stream does at most one close a cycle. Counted so, the
eight-user subframe needs about 2,520 cycles of bit collection at the very least, against 3,142
seen, and no change of scheduling alone brings it under 2,600 after the last beat. Its users'
rows, however, are complete as soon as their blocks of symbol 11 are stored, some 600 cycles
before the last beat.

Tries on copies
---------------

Each row is a copy of release 1.9's RTL with the change named. The figures are the two
``uci_heavy`` subframes and the two ``small_blocks`` subframes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - cycles
   * - release 1.9
     - 2,708, 2,756; 3,187, 2,965
   * - next data read of a 64QAM or QPSK row only at window 2, 3 or 4 (ACK/RI first as before)
     - 2,657 / 2,744 / 2,767 and 2,695 / 2,926 / 3,006; small blocks unchanged
   * - the same with data reads first when due
     - 2,707 / 2,682 / 2,693 and 2,727 / 2,709 / 2,819
   * - the data pass from the end of symbol 10, each user once its block of symbol 11 is stored
       (a mask of eight users)
     - 2,572, 2,694; 2,580, 2,762
   * - and the next data read at window 2 (ACK/RI first)
     - 2,315, 2,503; 2,580, 2,764
   * - and rows read as slot 11 of their words is stored (the writing user's word pointer)
     - 2,191, 2,314; 2,560, 2,246
   * - the same with one frontier of the store words in place of the mask and pointer (9
       registers against 29), which is release 1.10
     - 2,191, 2,314; 2,560, 2,246
   * - release 1.10 without the window rule
     - 2,467, 2,546; 2,558, 2,246

Every run of the twelve passes on the release 1.10 copy at both periods, and its bank contents
are compared word by word as before. The window rule is kept: without it the second two-user
subframe keeps only 54 cycles of the bound.

A probe with each symbol's blocks in descending user order, which the interface allows, gave
2,270 and 2,396 for the two-user subframes and 3,162 and 2,448 for the small blocks (release 1.9:
3,187 and 2,965). The frontier stops at the first block out of order, and the data pass takes
the users in user order, so the eight-user subframe gains only 25 cycles. It is a known miss,
held in the workload run (specification, Known limits).

Area
----

Revision D's flow on the release 1.10 copy gave 1,010,454 um2 of cells, 668 over revision A's
1,009,786 (sign-off's placement check), with +0.694 ns at 115 MHz and +0.306 ns at 122.88 MHz.
Without the window rule the layout came to 1,010,581 um2: the timing ECO's buffers move the area
by more than the rule's few gates. The ECO's setup repair added 1,786 buffers and resized 511
cells to its 0.66 ns margin, and left many paths well above it. A recovery of area at the same
margin after that repair (``repair_timing -recover_power`` in the ECO, set for revision D alone)
resized 2,186 cells:

.. list-table::
   :header-rows: 1

   * - layout
     - cell area (um2)
     - setup 115 / 122.88 MHz (ns)
     - hold (ns)
   * - release 1.9 (run r37)
     - 1,009,354
     - +0.626 / +0.133
     - +0.050
   * - release 1.10 RTL
     - 1,010,454
     - +0.694 / +0.306
     - +0.051
   * - and the ECO's area recovery
     - 1,003,980
     - +0.676 / +0.119
     - +0.047

Setup, hold and electrical checks passed in sign-off's slack and electrical runs on both
configurations, and the router left no violation after rerouting 5,849 nets. The last layout's
final DEF (sha256 2139e6c3...) is the one that run r39 builds again.

Unit benches and mutants
------------------------

The unit benches of ``rdm_ctrl``, ``rdm_cfg_sync`` and ``rdm_row_reader`` take the new ports, and
the control bench checks the new sequencing: ``data_start`` at the end of symbol 10, and the
abandonment of a data pass left open by a subframe that failed in symbol 11, without
``OVERRUN``. The power copy's control bench is left out for revision D, as its row reader bench
was. Sign-off's function checks on the working build (lock, design, bench, coverage, mutants)
passed with the same five survivors as release 1.9 (29, 30, 91, 95 and 97).
