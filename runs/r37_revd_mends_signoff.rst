r37: sign-off of release 1.9, revision D with its mends at 115 and 122.88 MHz
==============================================================================

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``4acbe3b`` with an empty build
folder, the two configurations two at a time on seven cores each. It rebuilt every earlier
layout and held it to its hash, built revision D from its own copy to the same final DEF as the
working build of run r36, and signed off both configurations:

.. code-block:: text

   build/revc1/final/final.def: OK   (and the chain's starts, release 1.3's layouts, revision C)
   9c8faccdaf9c4a33ea93b554947a64de386c24fc46552dd960c532559f65fb18  build/revd/final/final.def
   SIGNOFF PASS rdm_revd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS rdm_revd_fast: 31 passed; not applicable: frozen, levels, record

The DRC deck ran its 862 rules with the extra ones and found no marker (3,693 s on one core),
LVS compared 205,294 instances, 46,377 nets and 362 ports with no fault, and each configuration's
planted decoder fault was caught by the input delay check ("max at least 4.3"). The bench's
power window held: "activity is counted from 0 to 491137 ns of the run's 890426". The crossing
check listed ``other/fab_rst_n`` as taken on its reason.

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz
     - 122.88 MHz
   * - worst setup, slow
     - +0.626 ns, ``fab_rst_n`` into ``u_link_reset_core``
     - +0.133 ns, ``u_bit_collect.l1_take_a[1]`` into ``track_word[7]``
   * - worst hold, fast
     - +0.050 ns
     - +0.050 ns
   * - scan shift setup, slow
     - +15.394 ns
     - +15.394 ns
   * - power at the workload, typical (clock, macros)
     - 18.63 mW (5.92, 4.84)
     - 19.83 mW (6.29, 5.17)
   * - cell area, utilization
     - 1,009,354 um2, 51.2%
     - the same
   * - IR drop
     - 0.048%
     - 0.051%
   * - collection: workload run, every run, ``uci_burst``
     - 2,584, 5,983, 2,896 cycles
     - the same
   * - coverage, mutants
     - 99.94% lines, 99.87% branches; 93.3% and 85.0%
     - the same

The worst setup at 115 MHz is ``fab_rst_n``'s one-period bound into the core's link reset
synchronizer, which now passes through the AHB slave's reset tree from the port; it keeps +0.626
ns, over the +0.6 ns aim, where the round's gate read +0.689 ns as its worst, on a bit collector
path. At 122.88 MHz that bound is unchanged (it follows ``fab_clk``). The only uncovered line is a case
item of the row reader's window table (``rdm_row_reader.sv:790``).

The project's own checks gave 17 passed, 1 failed and 2 skipped (no ECO start). The failure was
the check's own: ``bench-before-mend`` counted the error text "after a fabric reset", which the
reviewed resets tests print as "after a fabric release"; both runs failed on the C1 RTL as they
should, the workload with 4 errors and the resets with 14. Commit d6a3133 mends the text. The
clock check read 2.426 / 0.357 ns at slow and 1.057 / 0.216 ns at fast, the abstract matched
revision B's 362 pins and 389 shapes, and the models' mean arrivals were within 37 ps of
revision B's. The run took 92 minutes; commit 15e5061 holds the recorded figures.

``make power-handoff`` on this checkout's outputs counted the SRAM accesses on the C1 copy's
sustained workload: 28.46 mW at 115 MHz and 30.34 mW at 122.88 MHz with the accesses counted.
``make port-arcs-revd`` on its views: PORT ARCS PASS, 30 rows, with removal arcs on
``fab_rst_n`` added in revision D.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``d6a3133`` (the record commit
and the mend of the check's text) rebuilt every layout to its hash and revision D to the same
final DEF:

.. code-block:: text

   SIGNOFF PASS rdm_revd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS rdm_revd_fast: 32 passed; not applicable: frozen, levels
   PASS  record       18 of 18 items passed, 0 s
   18 passed, 0 failed, 2 skipped

The record check compared the run's figures with ``runs/signoff.csv`` (18 of 18 within 2%), the
DRC deck ran without the kit's extra rules, which sign-off leaves out at a release of over
10,000 cells, and the own checks passed, the check of the tests before the mend among them. The
row of ``tb/pending`` for the listed collection misses, a key of the project's own, left the
verdicts as they were. The run took 52 minutes.
