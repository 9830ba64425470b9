r14: the clock tree by plan
===========================

Release 1.0's tree came from the tree builder below a designed trunk. Its leaves were mostly
``inv_16`` (1,605 of them, 43.5 fF of input each) under ``buf_16`` drivers, the sinks sat 13 to 16
cells below the port, and 200-odd cells drove a single load. The clock tree took 13.7 mW of the
38.9 mW at the workload, most of it in switching those inverters' inputs. We replaced the
leaves with planned levels of small buffers (``flow/lib/buffer_tree.tcl``, the plan is in the
specification's clocking section) and kept the trunk. Every figure below is the project's own
clock check (``make check-clock-tree``) on the routed layout of the commit's working tree,
unless it names a sign-off run.

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - insertion, slow (ns)
     - skew, slow (ns)
     - note
   * - release 1.0 (r13)
     - tree builder below the trunk, four regions
     - 2.521
     - 0.420
     - 2,472 buffers and inverters, 13.7 mW
   * - a
     - planned levels per gate, SRAM branch and region; regions' trees take each group at the
       level that matches its measured delay; eight regions; nets over 300 um on Metal4 and Metal5
     - 2.458
     - 0.533
     - SRAM clock pins one level above their capture registers; 8.0 mW in a power run of this
       layout (33.0 mW in all)
   * - b
     - ungated registers get a branch buffer of their own; delay buffers in front of early
       groups (0.1 ns threshold); SRAM pins at their registers' level; reset and scan enable trees
     - 2.494
     - 0.543
     - sign-off's clocks check failed: 6 pins over the 150 ps clock slew at typical, behind a
       lone register joined to a far group
   * - b2
     - threshold 0.05 ns, gates drive 60 fF, regions balanced by mean and again on the global
       routes
     - 2.700
     - 0.476
     - insertion at the limit: every group padded to the latest in its region
   * - c
     - regions trimmed once more on the extracted wires (whole delay buffers in or out), lone
       pins join groups only within twice the level's span, lone registers keep a leaf buffer
     - 2.383
     - 0.448
     - fast corner 1.331 and 0.361 ns; sign-off setup +0.576 ns, hold +0.030 ns
   * - d
     - on the extracted wires, each clock's groups held against its median group: whole
       ``buf_2`` delay buffers added at early roots (19) and taken from late ones (16); the
       ECO's hold margin raised from 30 to 50 ps for the new nets' missing wire
     - 2.381
     - 0.366
     - final (run r16); fast corner 1.326 and 0.367 ns; ``fab_clk`` 1.488 and 0.167 ns, fast
       0.656 and 0.071 ns; sign-off setup +0.632 ns, hold +0.041 ns

One more try put the tree builder below the same trunk, with the plan's cells (``buf_2`` to
``buf_16``, no inverters), cluster size 8, a 150 um cluster span and 0.3 ns of skew, on all
nets in one call: 2.991 ns and 1.676 ns, since it did not balance the gated branches against
each other. It was not kept.

What limits the insertion delay. The trunk takes 0.9 to 1.0 ns to the branch buffers: the root
drives eight branches across 2.5 mm, and 0.45 ns of that is the wire from the root to a far
branch. The latest groups are clock gates whose registers spread over 2 mm or more
(``u_setup.u_divide_gate`` with 26 registers over 2.3 mm, ``u_block_gate`` with 60 over 2.5 mm,
``u_dec_port.u_out_gate`` with 180 over 2.35 mm). Behind the gate (0.2 to 0.35 ns) each needs a
buffer beside it and three levels to spread over that distance, about 1.3 ns in all, and every
other group is padded to them. Copies of those gates for each region would shorten them. They
were not tried in this run. The reason first given here, that copied gates change what sign-off's
``rtl`` check and the equivalence proofs compare, was wrong: a scratch layout of release 1.1 with
the three gates copied passes sign-off's ``equiv`` and ``rtl`` with every register, clock and
reset proved (run r17, review finding R38). The attempt stays open.

What limits the skew. After attempt c the region means differed by about 0.1 ns on the
extracted wires and the groups by up to 0.2 ns (group means from 2.206 to 2.423 ns); attempt d
trims the groups to within a delay buffer's step of the median, and what remains is the spread
inside a large, wide group (up to 0.25 ns across the 821 registers of ``u_ctrl.u_active_gate``).
The skew aim of 0.42 ns is met (0.366 ns). The insertion aim of 2.2 ns is missed by 0.18 ns
after four attempts.

The tree as built (run r16 layout, ``make clock-levels`` and ``make cell-classes``):

.. code-block:: text

   core_clk: 2077 buffers, inverters and gates; 9642 sinks
     depth   cells  single  sinks
     1           1       1      0  buf_16 1
     2           1       0      0  buf_16 1
     3           8       7      0  buf_16 3, buf_4 5
     ...
     9         506      32    294
     10        531      16   2592
     11        367       3   2626
     12        226       1   1968
     13        111       0   1382
     14          3       1    768
     15          0       0     12
     single-load cells: 203
   fab_clk: 424 buffers, inverters and gates; 815 sinks (110 single-load)
   clock tree buffers   2389  sg13g2_buf_2 1667, sg13g2_buf_4 555, sg13g2_buf_8 129

The single-load cells are the entry buffer and the two end repeaters of the trunk (wire), the
buffer beside each gate whose tree loads it with more than 25 fF (drive), the delay buffers in
front of early groups and regions (balance), and lone registers' own leaf buffers (slew). The
sinks lie 9 to 15 cells below the pin because those delay buffers count as cells.

The SRAM branches keep their structure: each SRAM's clock pin and its capture registers share a
branch buffer, and the falling-edge launch registers sit behind an inverter of their own beside
it. In attempt a the SRAM pin hung one level above its capture registers, which gave its read
one level of time, but the own check counts SRAM clock pins as sinks and read the early pin as skew;
attempts b and c keep it at its registers' level.
