r36: revision D's mends and its new layout, the trial before sign-off
=====================================================================

The work of release 1.9 on the working build of main, commits 243237b to 4acbe3b, before any
sign-off run on a clean checkout. Revision D is built from its own copy of the RTL (the C1 copy
with ``eco/rdm_revd_bench.patch`` and ``eco/rdm_revd.patch``) and laid out anew by its scripts.
The figures at the end are those of the layout that run r37 signed off.

The tests before and after the mend
-----------------------------------

The testbench patch alone on the C1 copy (``make test-revd-bench-before``, one of revision D's
own checks) fails where it should, and every other run passes:

.. code-block:: text

   ERROR [workload] subframe 4 collected 3266 cycles after its last beat, over 2600
   ERROR [workload] subframe 5 collected 2653 cycles after its last beat, over 2600
   ERROR [workload] subframe 6 collected 3278 cycles after its last beat, over 2600
   ERROR [workload] subframe 7 collected 3622 cycles after its last beat, over 2600
   ERROR [resets] ID read at the first edge after a fabric reset: read 00000000, expected 52444d03
   ERROR [resets] USER_EN written at the first edge after a fabric reset reads 00000000, expected a5
   ERROR [resets] COMMIT reads 00000000 right behind a commit written at the first edge after a fabric reset

With both patches every run of the twelve passes at 8.695 and 8.138 ns. The four subframes with
their symbols back to back take 2,556, 2,031, 2,584 and 2,555 cycles (``collect_cycles`` 2,584,
was 1,904), and ``uci_burst_cycles`` falls from 3,995 to 2,896. ``signoff run
signoff/rdm_revd.toml --only lock,design,bench,coverage,mutants``: lock, design and bench passed,
coverage passed (3 of 3), mutants 93.3% of 30 and 85.0% of 20, in 490 s on four cores. The
survivors are 29, 30, 91, 95 and 97. Number 29 sets bit 3 of the row reader's ACK room in an
abandon's cycle; the room is loaded again from ``first_ack_room`` at the next subframe's first
row before any window reads it, so no output can change. 30, 91, 95 and 97 are the C1 copy's
survivors with the reasons of run r25.

The design review of the mends (Y1 to Y5) added the tests of review finding Y4 to the resets run
(no wait state on early reads, releases 4.5 ns after the edge, both resets released at offsets
of -3 to +3 core cycles with a commit at the first or second edge) and found two kinds of legal
14,400-LLR subframes over 2,600 cycles. They are held in the runs ``uci_heavy`` and
``small_blocks`` outside sign-off's twelve (``make revd-bench-misses``), which fail:

.. code-block:: text

   ERROR [uci_heavy] subframe 0 collected 2708 cycles after its last beat, over 2600
   ERROR [uci_heavy] subframe 1 collected 2756 cycles after its last beat, over 2600
   ERROR [small_blocks] subframe 0 collected 3187 cycles after its last beat, over 2600
   ERROR [small_blocks] subframe 1 collected 2965 cycles after its last beat, over 2600

A second attempt at the first, on a copy only, let an ACK/RI read also follow a data read in
flight while the row buffer is empty, since that data row is then taken as it returns. It gave
2,634 and 2,696 cycles (the workload's bursts at most 2,564) and was not taken: it misses the
bound still, and it would have needed another layout. The ACK/RI output of these subframes
sends 2,160 and 2,544 beats at one a cycle from symbol 10 on, and a pass that keeps pace with
it needs two ACK/RI rows in flight. ``small_blocks`` is set by bit collection's repetition and
takes the same cycles on the C1 copy.

Constraints and crossings
-------------------------

The first layout took ``fab_rst_n``'s input delay from the mean clock arrival at both bounds.
The path into ``u_link_reset_core`` then carried the tree's latency in its one-period bound and
kept +0.502 ns, under the round's +0.6 ns aim:

.. code-block:: text

   FAIL setup slow +0.5023 ns (aim +0.600), u_link_reset_core.released$_DFF_PN0_/RESET_B <- fab_rst_n

The maximum now counts from the clock's edge at the pin, as the core reset's does, and the
minimum from the mean arrival, as the AHB inputs' hold does. Sign-off's crossing check passed
(9 of 9) with the note ``listed with a reason, and not verified: static/test_mode,
other/fab_rst_n``.

Layouts
-------

Each row is one layout of revision D from the copy's netlist, with what changed from the row
above and what it gave. Area is the standard-cell area with spares and ties, against the bar of
1,009,786 um2. Mean arrivals are those of the functional models against revision B's (2.092 /
1.346 / 0.923 ns for ``core_clk``), or of an ideal edge where the models were not built.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - layout
     - result
   * - first, release 1.7's settings and root pads
     - ``fab_clk`` mean 1.571 ns at slow against revision B's 1.300: the new tree has two more
       levels, and the pads chosen for release 1.7's tree add to them
   * - no root pad
     - means within 25 ps (ideal edge); sign-off's clock check failed on slew, 160 ps at the
       typical corner (at most 150) at ``u_llr_in.a_sym[0]`` and three more pins: one inferred
       gate's seven registers lie 1,070 um apart, too few for copies
   * - small gates wider than 600 um moved to their registers' centre (six gates)
     - slew passes; ``core_clk`` 69 ps early at slow (ideal edge)
   * - ``buf_2`` root pad on ``core_clk``
     - 60 ps late; a ``buf_4`` pad 73 ps late
   * - entry buffer ``buf_4``, no pad
     - models within 37 ps of revision B's at every corner; sign-off without the DRC decks
       passed 26 checks in each configuration and failed only its cell-area goal, 1,009,978
       um2, 193 over:
       the LLR inputs took 22 delay cells for hold behind the moved gates, and the timing ECO
       added 1,557 buffers where release 1.8's added 1,132
   * - small gates copied for a far group instead of moved
     - area 1,009,469 um2; ``core_clk`` models 183 ps late at slow: the row reader's symbol
       gate's tree reached 1.10 ns below the gate
   * - copies only over 900 um
     - area 1,010,568 um2
   * - and the timing ECO's margin 0.63 ns
     - 1,488 buffers against 1,518, area 1,010,213 um2, and hold +0.021 ns under the +0.03 aim
   * - moves only over 900 um
     - area 1,010,889 um2
   * - moves over 600 um and entry ``buf_4`` (as above), with the logic's tie cells shared in
       the round
     - 86 tie cells joined a neighbour's: area 1,009,354 um2; the round's gate, slew and means
       as before. This layout was signed off (run r37)

The timing ECO's buffers moved by several hundred between layouts that differ in a handful of
cells, which is why the area went either side of the bar; the worst paths before it are the bit
collector's ``group_fill`` into the row reader's accumulator and rooms. Sharing the logic's tie
cells on the routed layout takes its area after that repair and changes no timed path.

The signed-off layout
---------------------

The round's gate on its extraction, and the project's clock check at each corner's own
extraction:

.. code-block:: text

   pass setup slow +0.6891 ns (aim +0.600), u_bit_collect.track_word[7]$_DFF_P_/D <- u_bit_collect.l1_take_a[1]$_DFF_P_/Q
   pass hold fast +0.0501 ns (aim +0.030), u_llr_in.a_llr[8]$_DFFE_PP0P_/D <- llr_tdata[8]
   pass core_clk at slow: insertion delay 2.426 ns (limit 2.7), skew 0.357 ns (limit 0.6)
   pass core_clk at fast: insertion delay 1.057 ns (limit 2.7), skew 0.216 ns (limit 0.6)

``make revd-grade-timing``, functional mode, setup at slow and hold at fast, ns:

.. list-table::
   :header-rows: 1

   * - class
     - setup at 8.695
     - setup at 8.138
     - against +0.6 aim at 8.138
     - hold
   * - SRAM read into its capture register
     - +1.151
     - +0.594
     - -0.006
     - +2.172
   * - half period into the launch gates
     - +1.074
     - +0.795
     - meets
     - +4.443
   * - decoder port inputs
     - +1.977
     - +1.420
     - meets
     - +0.097
   * - fabric reset port (recovery, removal)
     - +2.043
     - +2.043
     - meets
     - +0.378
   * - rest of ``core_clk``
     - +0.689
     - +0.132
     - -0.468
     - +0.052

The synchronizers' settling time into ``core_clk`` is 7.170 ns at 8.695 and 6.613 ns at 8.138,
into ``fab_clk`` 8.834 ns. The timing models' mean arrivals are 2.073 / 1.315 / 0.886 ns for
``core_clk`` and 1.264 / 0.803 / 0.542 ns for ``fab_clk`` (slow / typical / fast).

A round run at 8.138 ns on a copy of this layout, before its tie cells were shared, added 35
buffers and resized 28 cells and raised the rest of ``core_clk`` from +0.132 to +0.192 ns at the
grade; it was not taken, since it leaves the class under the aim all the same.

Not run here: DRC and LVS (run r37).
