r32: sign-off of release 1.7's revision D
=========================================

Record run
----------

A clean checkout of ``7b691ac`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` in 95 minutes. It rebuilt every layout, held release
1.6's revision C1, release 1.5's revision C, release 1.3's layouts and the chain's starts to
their hashes (and saw the hash check fail on a moved component of the metal-only layout, of
revision C and of revision C1), built and read back the views of all five revisions, compared
revision D's abstract with revision B's pin table, and signed off revision D:

.. code-block:: text

   build/revc1/final/final.def: OK
   the hash check rejected a changed build/revc1/final/final.def, as it should
   LEF PINS PASS: build/views/revD/rdm.lef matches doc/pins_revB_lef.csv, 362 pins, 389 shapes
   PASS  rebuilt      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 4078 s
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS rdm_revd: 30 passed; not applicable: frozen, levels, faults, record
   17 passed, 0 failed, 2 skipped

The configuration has no frozen start, so that check had nothing to judge; the drop-in is held
by the own LEF comparison above. The DRC ran the kit's deck with its extra rules (862 rules)
and found no marker; LVS compared 206,404 instances, 46,187 nets and 362 ports with no fault.
``runs/signoff.csv`` was recorded from this run and committed at ``d59170e``. The final DEF was
byte for byte that of the working build (sha256 ``9adea958...6e``).

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (r19)
     - revision D (r32)
   * - setup, slow corner
     - +0.663 ns
     - +0.842 ns (an SRAM's read data into its ``rdata`` register)
   * - hold, fast corner
     - +0.052 ns
     - +0.056 ns
   * - scan shift setup
     - +15.16 ns
     - +15.67 ns
   * - core clock insertion and skew, slow / fast (own check)
     - 2.551 / 0.510 ns, 1.333 / 0.369 ns
     - 2.391 / 0.292 ns, 1.113 / 0.166 ns
   * - ``fab_clk`` insertion and skew, slow (own check)
     - not recorded here
     - 1.454 / 0.225 ns
   * - mean arrivals in the timing models, ``core_clk`` and ``fab_clk``, slow / typ / fast
     - 2.092 / 1.346 / 0.923 and 1.300 / 0.818 / 0.546 ns
     - 2.110 / 1.328 / 0.895 and 1.292 / 0.821 / 0.553 ns
   * - power at the workload, typical corner
     - 34.03 mW (8.17 clock, 5.37 macros)
     - 18.92 mW (6.12 clock, 4.84 macros)
   * - cell area, utilization
     - 1,020,431 um2, 51.4%
     - 1,005,107 um2, 51.1%
   * - wire
     - 4,523 mm
     - 4,266 mm
   * - IR drop
     - 0.070%
     - 0.128% (1.53 mV, ``VSS``)
   * - coverage (lines, branches)
     - 99.9%, 99.9%
     - 99.94%, 99.86%
   * - mutants (all, control)
     - 90%, 85%
     - 93% (28 of 30), 85% (17 of 20)

The own checks on revision D passed with each of their failing cases: the floorplan with
revision B's windows and the strip's sides, the clock tree at both corners, TopMetal2 spacing,
scan shift through all eight chains, the four-state reset on the C1 copy, the spares (every
``hrdata`` register within 45.0 um of one of its read-multiplexer spares, every register within
247.1 um of a general cluster), the abstract against revision B's pins and straps, and the mean
arrivals against revision B's models:

.. code-block:: text

   | slow    core_clk      2.110     2.092     +0.018
   | slow    fab_clk       1.292     1.300     -0.008
   | typ     core_clk      1.328     1.346     -0.018
   | typ     fab_clk       0.821     0.818     +0.003
   | fast    core_clk      0.895     0.923     -0.028
   | fast    fab_clk       0.553     0.546     +0.007

The ECO change check was skipped, since revision D is no ECO and has no start.

Power handed to the top level
-----------------------------

``scripts/power_handoff.py`` on run r31's power-only output of revision B and this run's output
of revision D:

.. code-block:: text

   revision  signoff_output               signoff_total_mw  signoff_macro_mw  counted_macro_mw  total_with_counted_macro_mw
   B         rdm_revb, power-only run     34.026            5.372             14.674            43.328
   D         rdm_revd, not a release run  18.920            4.841             14.674            28.753

Revision D saves 15.11 mW (44.4%) on sign-off's figures and 14.58 mW (33.6%) with the SRAM
accesses counted. The locked bar of 20.4 mW is sign-off's figure.

Power by unit and clock level
-----------------------------

``make power-analysis`` read this run's output of revision D and, for revision B, a sign-off run
of ``signoff/rdm_revb.toml`` with its power and slack checks alone on revision B's rebuilt layout
(``build/so_revb_power_slack``; the analysis needs the slack check's periods). The recovery shows
where the 15.1 mW went:

.. list-table::
   :header-rows: 1

   * - part (mW at the workload, typical corner)
     - revision B
     - revision D
   * - clock network
     - 8.167
     - 6.116
   * - three stores (registers and macros)
     - 7.561
     - 5.424
   * - six banks (registers and macros)
     - 5.915
     - 1.073
   * - row reader, crossbar, bit collection
     - 5.781
     - 2.600
   * - AHB slave and configuration
     - 2.521
     - 0.617
   * - descrambler, LLR input, store control, ACK/RI output, decoder port
     - 1.948
     - 1.430
   * - synthesized logic, repair and port buffers at the top level
     - 2.080
     - 1.612
   * - the rest, which the summary lists under no unit
     - 0.053
     - 0.048
   * - total
     - 34.026
     - 18.920

.. list-table::
   :header-rows: 1

   * - clock level (cells; mW in the cells and in the nets they drive)
     - revision B
     - revision D
   * - trunk, spines and branch buffers
     - 78 cells, 0.570 and 0.947
     - 142 cells, 0.992 and 1.032
   * - balancing delay buffers
     - 178 cells, 0.377 and 0.157
     - 429 cells, 1.003 and 0.378
   * - clock gates and their copies
     - 112 cells, 0.193 and 0.005
     - 301 cells, 0.603 and 0.029
   * - leaf buffers
     - 2,153 cells, 1.980 and 3.938
     - 2,072 cells, 0.852 and 1.227
   * - clock pins with an edge in an average cycle
     - 3,412
     - 994

The gates cut the registers' clock edges to 29% of revision B's, and with them the leaves' and
registers' power; the trunk, the gates and the balancing buffers cost 1.8 mW more than in
revision B. The largest items left in the analysis's ranking of what no function needs
(``tables/waste_ranking.csv``) are the balancing delay buffers with their nets (1.59 mW), and the
clock edges of the row reader's and the crossbar's ungated registers while their outputs hold
(0.97 and 0.50 mW). The bar is met, so no further lever was taken.

Release run
-----------

A clean checkout of ``d59170e`` ran ``make signoff SIGNOFF_FLAGS=--release`` in 45 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 990 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_revd: 31 passed; not applicable: frozen, levels, faults
   17 passed, 0 failed, 2 skipped

Nothing was open, every hash held, and the final DEF was byte for byte the record run's
(sha256 ``9adea958...6e``). As sign-off does at a release of over 10,000 cells, the release run
left the kit's extra DRC rules out (590 rules run); the record run ran them (862), with no
marker.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of ``d59170e``, while the release run built
its layouts on the same machine: 17 of 17 steps passed in 18 min 29 s. Revision D's flow through
placement with its floorplan checks took 43 s and its early sign-off run 58 s, in place of
revision C's placement step and early run (35 and 56 s in release 1.6), which CI no longer runs;
``make signoff`` holds revision C's final layout to its hash. On a clean clone of ``89fbb8e``,
after the release run, with the machine otherwise idle: 17 of 17 in 16 min 15 s, revision D's two
steps 40 and 43 s.
