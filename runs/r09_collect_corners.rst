r09: worst legal collection loads and full ACK/RI vectors
=========================================================

Bit collection is slowest where a small code block is repeated many times, because every column
touch of a repetition pass is a read and a write of its own. The unit test of bit collection
had four K = 40 blocks in 18,144 LLRs taking 11,460 cycles, over the symbol period of 8,200,
and kept it as a listed miss. That subframe is not one that LTE can send, so we worked out the
worst subframes the standard does allow and ran them at the ports. The RTL is that of commit
3fc12a2 (unchanged since the freeze at 22a54f6).

Cases
-----

The rules behind the cases are in the specification's Known limits. In short, a retransmission
with I_MCS 29 to 31 keeps the block size and modulation of its first transmission but may take
any allocation, so the smallest block of each modulation order (K = 40 QPSK, 168 16QAM and
432 64QAM, from I_TBS 0, 10 and 19 on one PRB) can come back on the largest allocation that the
block holds. That is 25 PRBs for QPSK and 16QAM. For 64QAM it is 20 PRBs, the largest
2^a 3^b 5^c count within 1,536 store words (24 PRBs would need 1,728).

The repetition load per PRB decides the shared case. One PRB of QPSK with K = 40 puts 288 LLRs
into 132 buffer positions (2.2 passes), 16QAM with K = 168 puts 576 into 516 (1.1) and 64QAM
with K = 432 puts 864 into 1,308 (0.7). The heaviest shared subframe therefore gives all eight
users the K = 40 QPSK block, and each user adds a block start on top. We swept the split of the
25 PRBs and the redundancy versions before choosing the run's case:

.. list-table::
   :header-rows: 1

   * - eight users on 25 PRBs (K = 40 QPSK unless stated)
     - collect_cycles
   * - 3, 3, 3, 3, 3, 3, 3 and 4 PRBs, rv 3
     - 4,703 (the worst, in the ``corners`` run)
   * - 4, 3, 3, 3, 3, 3, 3 and 3 PRBs, rv 0 to 3
     - 4,563 to 4,661
   * - nine other splits, rv 0 to 3
     - 4,448 to 4,646
   * - one user of 18 PRBs and seven of 1
     - 4,384
   * - four users of 4 PRBs and four 64QAM users of K = 432
     - 4,206
   * - seven users of 1 PRB and one 64QAM user of 18 PRBs
     - 3,858
   * - QPSK, 16QAM and 64QAM users with their smallest blocks
     - 3,495
   * - eight 16QAM users of K = 168
     - 2,525

The sweep was a temporary test of the testbench in Verilator and is not kept. Every redundancy
version wraps the circular buffer in these cases, since each block is repeated at least twice.

Runs
----

Two runs were added to the testbench. ``corners`` collects the four cases with the symbols back
to back, holds each to 8,200 cycles and checks every bank word against the model. It then sends
the unit test's four K = 40 blocks, which no transport format gives, and the next subframe one
symbol period after its last beat: ``OVERRUN`` must be raised, the long subframe must never raise
``dec_ready``, and the next one must be collected intact. ``uci_max`` commits Q'_ACK and Q'_RI of
1,200 on 16QAM and 25 PRBs (one more is refused in each field), holds ``uci_tready`` high, sends
the symbols 8,214 cycles apart with the next subframe one symbol period after the last beat, and
holds both subframes to 2,600 cycles. Every ACK/RI beat and every bank word is compared with
the model. It ends with 64QAM on 20 PRBs and Q'_ACK and Q'_RI of 960, held to 8,200.

The sign-off allows the bench twelve runs, so ``reset_traffic``, ``reset_commit`` and ``reset_status`` now
run one after the other as ``resets``.

``signoff run signoff/rdm.toml --only design,bench --out build/so_bench`` on commit b60b986, and
again on 3756dfb with the same figures:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 28 s
   figures: bench_collect_cycles=1904

.. list-table::
   :header-rows: 1

   * - run, subframe
     - LLRs
     - collect_cycles
     - bound
   * - corners, K = 40 QPSK, 25 PRBs, rv 1
     - 7,200
     - 4,290
     - 8,200
   * - corners, K = 168 16QAM, 25 PRBs, rv 1
     - 14,400
     - 2,529
     - 8,200
   * - corners, K = 432 64QAM, 20 PRBs, rv 3
     - 17,280
     - 2,883
     - 8,200
   * - corners, eight K = 40 QPSK users, rv 3
     - 7,200
     - 4,703
     - 8,200
   * - corners, the subframe after the overrun (K = 6,144 and 4,032, 64QAM, 21 PRBs)
     - 18,144
     - 2,354
     - 8,200
   * - uci_max, two K = 3,072, 16QAM, 25 PRBs, Q'_ACK and Q'_RI 1,200, two subframes
     - 9,600 data, 9,600 ACK/RI
     - 1,626 and 1,626
     - 2,600
   * - uci_max, K = 432 64QAM, 20 PRBs, Q'_ACK and Q'_RI 960
     - 11,520 data, 11,520 ACK/RI
     - 2,508
     - 8,200

The locked figures moved as follows. The workload is untouched.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench_collect_cycles (workload)
     - 1,904
     - 1,904
   * - bench_max_collect_cycles (every run)
     - 2,857 (ratematch)
     - 4,703 (corners)
   * - twelve runs in Verilator (rtl_simulation_s)
     - 6.2 s
     - 10.6 s

Every legal case meets 8,200, and the design stays as it is. The specification's Known limits
now list the legal subframes and their figures, and the unit test keeps its four K = 40 blocks
as documented behaviour. It collects them in full (11,460 cycles) and reads them back, then sends
them again and abandons them 8,200 cycles after the first group, as the next subframe would, and
the banks must clear without a hand-over before the next case reads back intact.

Full ACK/RI vectors and the symbol spacing
------------------------------------------

The ACK/RI pass of full vectors is longer than a symbol period. With both at 1,200 on 16QAM its last
beat leaves 9,934 cycles after symbol 10 is stored, and 10,806 for 960 on 64QAM. The
specification assumes that this pass runs while symbol 11 arrives, and with symbol 11
one symbol period after symbol 10 the subframe is collected 1,626 cycles after its last beat.
Sent back to back, as every other run sends its symbols, the same subframe takes 9,242 cycles
and the 64QAM one 10,012. A next subframe one symbol period after the last beat would
abandon them. The ``uci_burst`` test of the testbench repeats this and fails the 8,200 bound. It
is run by hand (``+test=uci_burst``) and is not among the twelve sign-off runs.

This is open. The interface does not say how far apart the symbols come, and either it states
the spacing that the ACK/RI pass needs or the pass gets faster.

Coverage and mutants
--------------------

``signoff run signoff/rdm.toml --only design,bench,coverage,mutants -j 2 --out build/so_fn`` on
commit b74e3ee passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 146 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 779 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines covered
     - 100 % (1,616 of 1,616)
     - 100 % (1,616 of 1,616)
   * - branches covered
     - 100 % (700 of 700)
     - 100 % (700 of 700)
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20

The figures before are those of the record of the testbench's coverage and mutants. The new
runs changed no mutant verdict, and the seven survivors are the same as before (4, 21, 29,
30, 90, 93 and 95), with the reasons given in that record.

Checks seen to fail
-------------------

Each new check was made to fail once on a copy of the bench with one input changed, the
top-level runs in the event-driven simulator and the unit test in Verilator:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``uci_max`` with the symbols back to back
     - ``subframe 0 not collected 8215 cycles after its last beat``, BENCH FAIL
   * - ``corners`` with the subframe after the overrun sent 20,000 cycles late
     - ``dec_ready rose with no subframe expected``, BENCH FAIL
   * - unit test with the abandon pulse held low
     - ``FAIL rdm_bit_collect_tb: time-out``

``uci_burst`` itself fails as described above, in Verilator and in the event-driven simulator.

Not run
-------

All twelve runs passed in the event-driven simulator (``make bench-sim``) and from a random
start state in both simulators (``make bench-random BENCH_SEEDS=1``, seed 1 only). They were not
run on the synthesized or routed netlists (the sign-off's gatesim). All sixteen unit tests
passed (``tests/unit/run_unit.sh``), the bit-collection test now without a missed bound. The
one-PRB transport block sizes and the uplink I_MCS to I_TBS mapping were checked against a
published simulator's copy of the tables, not against the standard's own text.
