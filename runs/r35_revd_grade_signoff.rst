r35: sign-off of release 1.8, revision D at 115 MHz and at 122.88 MHz
=====================================================================

Record run
----------

A clean checkout of ``7fc218e`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` in 106 minutes. It rebuilt every layout from synthesis
with the constraints that take the core period from the mode, held release 1.7's revision D,
release 1.6's revision C1, release 1.5's revision C, release 1.3's layouts and the chain's
starts to their hashes (and saw the hash check fail on a moved component of the metal-only
layout and of revisions C, C1 and D), built and read back the views of all five revisions,
compared revision D's abstract with revision B's pin table, and signed off revision D under
both configurations, two at a time on seven cores each:

.. code-block:: text

   build/revd/final/final.def: OK
   the hash check rejected a changed build/revd/final/final.def, as it should
   LEF PINS PASS: build/views/revD/rdm.lef matches doc/pins_revB_lef.csv, 362 pins, 389 shapes
   == rdm_revd (signoff/rdm_revd.toml, core_clk 8.695 ns)
   PASS  slack        36 of 36 items passed, 274 s
   PASS  lvs          10 of 10 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 4381 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 385 s
   SIGNOFF PASS rdm_revd: 31 passed; not applicable: frozen, levels, record
   == rdm_revd_fast (signoff/rdm_revd_fast.toml, core_clk 8.138 ns)
   PASS  slack        36 of 36 items passed, 280 s
   PASS  lvs          10 of 10 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 4398 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 373 s
   SIGNOFF PASS rdm_revd_fast: 31 passed; not applicable: frozen, levels, record
   CLOCK MEANS PASS: revD within 0.028 ns of revB for both clocks at slow, typ, fast (limit 0.050 ns)
   17 passed, 0 failed, 2 skipped

Each DRC ran the kit's deck with its extra rules (862 rules) and found no marker; each LVS
compared 206,404 instances, 46,187 nets and 362 ports with no fault. The extra rules run on one
core and took 73 minutes of each run. Each configuration's planted fault was caught by the input
delay check against the 4.3 ns bound (``max at least 4.3``). The own checks ran once, on the one
layout (ECO change check and its bad input skipped: revision D is no ECO).
``runs/signoff.csv`` was recorded from this run: the grade's rows were added and revision D's
at 115 MHz did not change. It was committed at ``d283b38``.

.. list-table::
   :header-rows: 1

   * - figure
     - revision D at 115 MHz
     - revision D at 122.88 MHz
   * - ``period_core_clk_ns``
     - 8.695
     - 8.138 (goal at most 8.138)
   * - worst setup, functional, slow
     - +0.842 ns (``u_bank_q1.u_mem/A_DOUT[5]`` into ``u_bank_q1.rdata[5]``)
     - +0.285 ns (the same path)
   * - worst output setup, slow
     - +1.687 ns (``scan_out[5]``)
     - +1.409 ns (``scan_out[5]``, a half-period budget)
   * - ``core_rst_n`` recovery, slow
     - +2.281 ns
     - +1.724 ns
   * - worst hold, fast
     - +0.056 ns (``u_bit_collect.l1_word[17]``)
     - +0.056 ns (the same)
   * - scan shift setup, slow
     - +15.675 ns
     - +15.675 ns
   * - power at the workload, typical
     - 18.92 mW (clock 6.12, macros 4.84), bar 20.4
     - 20.14 mW (clock 6.50, macros 5.17), bar 21.7
   * - workload
     - 491.1 us
     - 459.7 us
   * - cell area
     - 1,005,107 um2
     - the same
   * - static IR drop
     - 0.128%
     - 0.137%
   * - bench: workload, longest collection, ``uci_burst``
     - 1,904, 5,983, 3,995 cycles
     - the same
   * - coverage, mutants
     - 99.9% / 99.9%, 93% / 85%
     - the same

Power handed to the top level
-----------------------------

``make power-handoff HANDOFF_REVC_SIGNOFF= HANDOFF_REVB_SIGNOFF=build/so_revb_power
HANDOFF_REVD_SIGNOFF=... HANDOFF_REVD_FAST_SIGNOFF=...`` on run r31's power-only output of
revision B and this run's outputs of revision D under both configurations, with the C1 copy's
accesses counted at 8.138 ns for the grade:

.. code-block:: text

   revision         signoff_output                    signoff_total_mw  signoff_macro_mw  counted_macro_mw  total_with_counted_macro_mw  workload_ns
   B                rdm_revb, power-only run          34.026            5.372             14.674            43.328                       491137
   D                rdm_revd, not a release run       18.920            4.841             14.674            28.753                       491137
   D at 122.88 MHz  rdm_revd_fast, not a release run  20.145            5.172             15.680            30.653                       459671

The grade's 20.145 mW is 44.3% under revision B's 36.19 mW with its ``core_clk`` share scaled to
122.88 MHz, the basis of the locked 21.7 mW bar.

Release run
-----------

A clean checkout of ``d283b38`` ran ``make signoff SIGNOFF_FLAGS=--release`` in 38 minutes:

.. code-block:: text

   build/revd/final/final.def: OK
   == rdm_revd
   PASS  drc          3 of 3 items passed, 672 s
   PASS  faults       1 of 1 items passed, 302 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_revd: 32 passed; not applicable: frozen, levels
   == rdm_revd_fast
   PASS  drc          3 of 3 items passed, 691 s
   PASS  faults       1 of 1 items passed, 298 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_revd_fast: 32 passed; not applicable: frozen, levels
   17 passed, 0 failed, 2 skipped

Nothing was open, every hash held, and the final DEF was byte for byte the record run's and
release 1.7's (sha256 ``9adea958...6e``). As sign-off does at a release of over 10,000 cells,
the release run left the kit's extra DRC rules out (590 rules run); the record run ran them
(862), with no marker. Sign-off's DRC notes that density was not checked and that the SRAMs are
black boxes, as in every earlier release.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of ``b1de13e``, after the release run, with
the machine otherwise idle: 19 of 19 steps passed in 16 min 32 s. The grade's two steps took
2 s (the design description against C1's, with its four changed copies) and 29 s (the locked
bench's twelve runs at 8.138 ns), so the grade's bench runs in CI, and its coverage, mutants and
gate-level runs stay in ``make signoff``. On a clean clone of ``7a89fa1``, while the record run
rebuilt its layouts on the same machine, 19 of 19 passed in 18 min 58 s.
