r44: record run of the full-stream mend
=======================================

This run's layout of revision D is the last trial layout of run r43: the mend's fourth form,
the round with a stronger root pad and the link reset gate on the tree's drive buffer, and setup
repair after the clock tree aiming at 0.4 ns. ``make signoff SIGNOFF_FLAGS=--record`` ran on a
clean checkout of b2eca99, whose build folder held the working build of the same commit. Every
earlier layout was rebuilt and held to its hash, and revision D's stages ran again (their sums
name the checkout's path) and came to the working build's final DEF (sha256
5d02fe48...8ffbf0). The whole target took about 85 minutes, of which DRC with the kit's extra
rules took 3,379 s.

Sign-off
--------

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 461 s
           fail slew/func/typ_1p20V_25C: 153.07 ps (at most 150), u_row_reader.vector_left[2]$_DFFE_PP0P_/CLK; 6 of 10498 pins over
           fail slew/shift/typ_1p20V_25C: 153.07 ps (at most 150), u_row_reader.vector_left[2]$_DFFE_PP0P_/CLK; 6 of 10498 pins over
   PASS  drc          3 of 3 items passed, 3379 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL rdm_revd (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, levels, record
   SIGNOFF FAIL rdm_revd_fast (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, levels, record

Every other check passed at both grades. The six pins are three registers of
``vector_left`` and three of ``first_ri_room``, on two gated clocks of the row reader; nine more
of those two registers, on three gated clocks, read 148.2 to 149.6 ps, and every other clock pin
121 ps or less. Their gates
stand beside the row reader's other registers, north of an SRAM row, and these registers south of
it beside the block setup: each gate's drive buffer (``buf_8``) reached them over about 1,100 um
of wire on Metal4 and Metal5 round the row, for about 420 um between them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz (``rdm_revd``)
     - 122.88 MHz (``rdm_revd_fast``)
   * - worst setup
     - +0.672 ns (``u_dec_port.owned`` into ``u_bank_s1.addr_launch[2]``)
     - +0.147 ns (``vector_user[2]`` into ``vector_word[10]``)
   * - hold
     - +0.051 ns (fast corner)
     - +0.051 ns
   * - clock-pin slew at the typical corner
     - 153.07 ps (limit 150)
     - the same
   * - cell area, utilization
     - 1,007,397 um2 (2,389 under the bar), 51.2%
     - the same layout
   * - power at the workload, typical corner
     - 19.097 mW
     - 20.339 mW
   * - collection, ``uci_burst``
     - 2,324 and 2,766 cycles
     - the same cycles
   * - coverage, mutants
     - 99.79% of lines, 99.41% of branches; 90% and 85%
     - the same

Own checks
----------

.. code-block:: text

   == eco-change: skipped, build/revd/final is not an ECO's layout and has no start to compare with
   skipped, no ECO start: eco-change eco-change-bad-input
   22 passed, 0 failed, 2 skipped

The clock check read an insertion delay of 2.506 / 1.112 ns and a skew of 0.380 / 0.177 ns
(slow / fast). The models' mean clock arrivals were +0.038 / +0.005 / -0.008 ns against revision
B's for ``core_clk`` and +0.044 / +0.031 / +0.025 ns for ``fab_clk`` (slow / typical / fast).

What was not run
----------------

- Sign-off's lock comparison is not applicable in a checkout with no lock beside it; ``signoff
  lock`` in the project compares it.
- Three tries at the slew in the round, each on this run's routed layout and judged by
  ``signoff run --only clocks`` in a folder of its own, were not kept and are not in the tree: a
  buffer among the far registers of each long leaf (229.63 ps on 14 pins), ``buf_16`` drive
  buffers on the far leaves (189.89 ps on 9 pins: the ``buf_16`` drove its wire at 37 ps, and
  the wire's own resistance round the SRAM row gave the rest) and a buffer of their own for the
  far pins of 70 leaves (164.21 ps on 5 pins: those ``buf_4`` buffers drove long wires
  themselves, at 140 to 156 ps).
  The mend went into the clock tree's builder instead (run r45).
