r45: release 1.14, clock leaves and the round's aims, record run
=================================================================

Run r44 passed every sign-off check of revision D but one: the clock-pin slew at the typical corner,
153.07 ps on six pins against 150 ps. This run mends it in the clock tree's builder, finds why
the models' mean clock arrivals then came out over the 50 ps limit, mends the round's aims, and
records release 1.14 on a clean checkout of 4985b2e.

The long leaves
---------------

The failing pins and nine more at 148 to 150 ps hung on three gated clocks of the row reader.
Each gate stands beside the row reader's other registers, north of an SRAM row, and drove
registers south of the row beside the block setup through one drive buffer: the net reached
them over about 1,100 um of wire on Metal4 and Metal5 round the row, for about 420 um between
driver and register (``clk__00740__drive``: 168 fF, 93 ps at the ``buf_8``'s output, 153 ps at
the far pins). Each gate held eight registers or fewer, so the builder hung them all on one
drive buffer beside the gate and never built the first level, whose buffers keep their pins
within 150 um.

A leaf whose registers and driver now span more than ``clock_leaf_span`` (300 um, the span
above which a clock net goes on the upper layers) gets that level among its registers even where
they fit on the root, and a weak gate gets its drive buffer beside it even for the single buffer
that such a level can leave (``flow/lib/buffer_tree.tcl``; the setting is revision D's alone, so
revisions A to C1 build as before). 26 leaves took the level.

Trial layouts
-------------

Both trials ran the whole of revision D's flow from the floorplan, since its settings changed,
at eight threads, each in about four minutes, and were judged by ``signoff run --only clocks``
and by the models' mean clock arrivals (``make check-clock-means-revd``).

.. list-table::
   :header-rows: 1

   * - trial
     - worst clock pin, typical
     - models' means against B, ``core_clk`` and ``fab_clk``, slow / typ / fast (ns)
     - round gate, setup and hold (ns)
     - cell area (um2)
   * - 1: leaf span
     - 112.40 ps
     - +0.063 / +0.023 / +0.001 and +0.060 / +0.048 / +0.039: fail at slow
     - +0.679, +0.061 (fast)
     - 1,006,353
   * - 2: leaf span, drive beside weak gates, aims on B's layout as the round reads D
     - 106.69 ps
     - +0.006 / -0.004 / -0.006 and +0.044 / +0.031 / +0.025: pass
     - +0.736, +0.055 (fast)
     - 1,008,215

In the first trial the round had chosen ``core_clk``'s root at +0.008 ns against revision B's
model means and ``fab_clk``'s at +0.046 ns; the models read +0.063 and +0.060 ns. The round times
revision D on the flow's extraction, which is sign-off's, and the models rest on the router's
own, which reads about 5% more capacitance on the nets, 8% on the clock nets and 15% on the
trunk's wide wire (the trunk root net: 0.311 against 0.356 pF). Read the same way, with the
models' constraints and an ideal edge at the clock pins:

.. list-table::
   :header-rows: 1

   * - layout, slow corner
     - flow's extraction (``core_clk``, ``fab_clk``)
     - router's extraction, as in the models
   * - revision B (its final DEF)
     - 2.070, 1.288 ns
     - 2.092, 1.300 ns
   * - revision D, first trial
     - 2.120, 1.348 ns
     - 2.155, 1.360 ns

The round compared D on one extraction with B's models on the other. It now aims at B's layout
read as it reads D (``clock_reference_means``, from the table above and its fast corner), so that
the extractions' difference between the two trees is all that remains; in the second trial it
took ``core_clk`` at -0.004 ns and ``fab_clk`` at +0.042 ns on its own reading. Its final
layout read +0.002 and +0.043 ns on the flow's extraction (2.072 and 1.331 ns) and the models
+0.006 and +0.044 ns: the two trees' difference between the extractions is 4 ps for
``core_clk`` and 1 ps for ``fab_clk``. At 122.88 MHz the second trial's worst path had +0.237 ns
(``make revd-grade-timing``).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of 4985b2e with an empty build
folder, in about 76 minutes. It rebuilt every layout from the committed files and held every
earlier one to its hash, and revision D's final DEF came out as the second trial's (sha256
fb93981f...fb970d1). The leaf span gave the same 26 leaves a level.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 308 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rdm_revd: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS rdm_revd_fast: 30 passed; not applicable: lock, frozen, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz (``rdm_revd``)
     - 122.88 MHz (``rdm_revd_fast``)
   * - worst setup
     - +0.736 ns (``haddr[2]`` into ``hrdata[2]``)
     - +0.238 ns (``vector_user[1]`` into ``vector_word[10]``)
   * - hold
     - +0.055 ns (fast corner)
     - +0.055 ns
   * - scan shift setup
     - +15.24 ns
     - the same
   * - worst clock pin at the typical corner
     - 106.69 ps (limit 150)
     - the same
   * - clock latency and skew, sign-off's figures
     - 2.218 and 0.468 ns (r44: 2.247 and 0.395)
     - the same
   * - cell area, utilization
     - 1,008,215 um2 (1,571 under the bar), 51.2%
     - the same layout
   * - power at the workload, typical corner (of it the clock tree, the SRAMs)
     - 19.130 mW (6.24, 4.80)
     - 20.374 mW (6.64, 5.13)
   * - static IR drop
     - 0.088%
     - 0.094%
   * - collection, longest collection, ``uci_burst``
     - 2,324, 5,983 and 2,766 cycles
     - the same cycles
   * - coverage, mutants
     - 99.79% of lines, 99.41% of branches; 90% and 85%, survivors 4, 31, 32, 91, 96 and 99
     - the same

Sign-off's skew figure is the spread of the clock pins' arrivals at the slow corner. Its earliest
pin is ``store1``'s falling-edge request launch register, at 1.924 ns against 2.005 ns in run
r44, and its latest a read data register of ``store2`` at 2.393 ns; why that SRAM branch's early
pin moved 81 ps earlier was not traced.

The own checks:

.. code-block:: text

   pass core_clk at slow: insertion delay 2.512 ns (limit 2.7), skew 0.420 ns (limit 0.6)
   pass core_clk at fast: insertion delay 1.093 ns (limit 2.7), skew 0.158 ns (limit 0.6)
   CLOCK MEANS PASS: revD within 0.044 ns of revB for both clocks at slow, typ, fast (limit 0.050 ns)
   22 passed, 0 failed, 2 skipped

The models' means are +0.006 / -0.004 / -0.006 ns for ``core_clk`` and +0.044 / +0.031 /
+0.025 ns for ``fab_clk`` against revision B's (slow / typical / fast). The two skipped checks
are the ECO change check and its bad input, since revision D is not an ECO's layout.
``make check-views-revD`` on this layout passed (89 pass lines), and ``signoff lock`` in the
project passed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of 15cacee, which holds this
run's figures, with an empty build folder, in about 42 minutes. It rebuilt every layout, held the
earlier ones to their hashes, came to the same final DEF of revision D (fb93981f...) and compared
each configuration's figures with the record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 674 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdm_revd: 31 passed; not applicable: lock, frozen, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdm_revd_fast: 31 passed; not applicable: lock, frozen, levels
   22 passed, 0 failed, 2 skipped

What was not run
----------------

- Sign-off's lock comparison is not applicable in a checkout with no lock beside it; ``signoff
  lock`` in the project compares it.
- The integration notes' port arcs, slack by interface and power tables come from this layout's
  views, ``make revd-grade-timing`` and the record's figures in the working build of the same
  commit, whose final DEF has the record's hash. The power with the SRAM accesses counted takes
  this run's sign-off figures with release 1.10's counts (run r39); the accesses were not
  counted again.
- ``fab_clk``'s root has two choices on this tree, -0.058 and +0.042 ns on the round's reading;
  nothing finer was tried, and its mean stays 44 ps later than revision B's at the slow corner.
