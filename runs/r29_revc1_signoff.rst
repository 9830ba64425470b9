r29: sign-off of release 1.6's revision C1
==========================================

Record run
----------

A clean checkout of ``93bee1f`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` in 92 minutes. It rebuilt every layout, held release
1.5's revision C, release 1.3's layouts and the chain's starts to their hashes (and saw the hash
check fail on a moved component of the metal-only layout and of revision C), built and read back
the views of all four revisions, compared revision C1's abstract with release 1.4's pin table,
and signed off revision C1:

.. code-block:: text

   build/revc/final/final.def: OK
   the hash check rejected a changed build/revc/final/final.def, as it should
   LEF PINS PASS: build/views/revC1/rdm.lef matches doc/pins_revC_lef.csv, 362 pins, 400 shapes
   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 3888 s
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS rdm_revc1: 31 passed; not applicable: levels, faults, record
   15 passed, 0 failed

The frozen check held ports, pins, pin order, outline, base layers and every layer from Via3 to
TopMetal2 with no change; its note reads ``clock_tree: frozen.except allows 2 changes``, the two
spare flip-flops on ``clk_fab_clk_registers_L1_8``. ``nets_rerouted`` came to 53 (at most 53), and
sign-off counts the 15 tie cells whose nets the change cut as removed cells of the netlist; they
stay placed. The DRC ran the kit's deck with its extra rules (862 rules) and found no marker;
LVS compared 202,925 instances, 45,720 nets and 362 ports with no fault. ``runs/signoff.csv``
was recorded from this run and committed at ``98df55f``. The final DEF was byte for byte that of
the working build.

.. list-table::
   :header-rows: 1

   * - figure
     - revision C (r25)
     - revision C1 (r29)
   * - setup, slow corner
     - +0.785 ns
     - +0.603 ns (``hrdata[8]``)
   * - hold, fast corner
     - +0.051 ns
     - +0.051 ns
   * - scan shift setup
     - +15.28 ns
     - +15.10 ns
   * - core clock insertion and skew, slow (own check)
     - 2.347 / 0.281 ns
     - 2.347 / 0.281 ns
   * - ``fab_clk`` sinks and skew, slow (own check)
     - 815, 0.195 ns
     - 817, 0.193 ns
   * - power at the workload, typical corner
     - 18.525 mW (5.83 clock, 4.84 macros)
     - 18.538 mW (5.84 clock, 4.84 macros)
   * - cell area, utilization
     - 1,003,782 um2, 51.6%
     - 1,003,782 um2, 51.6%
   * - wire
     - 3,907 mm
     - 3,910 mm
   * - IR drop
     - 0.078%
     - 0.078% (0.94 mV)
   * - coverage (lines, branches)
     - 99.9%, 99.9%
     - 99.94%, 99.86%
   * - mutants (all, control)
     - 93%, 85%
     - 93% (28 of 30), 85% (17 of 20)

The survivors on the C1 copy are 4, 30, 91, 95 and 97, the power copy's five, none in the
changed logic; sign-off drew no mutant there (run record r28 and the unit bench ``tests/lost``,
which ten hand-broken copies of the AHB slave each fail). The own checks on C1 (floorplan, clock
tree, TopMetal2 spacing, scan shift at the chain lengths the trace finds, the four-state reset on
the C1 copy, spares with the two used flip-flops, and the ECO change with no cell added, moved or
resized) passed with each of their failing cases.

Power handed to the top level
-----------------------------

``make power-handoff`` on this run's output (C1) and on run r25's release output (C):

.. code-block:: text

   revision         signoff_total_mw  signoff_macro_mw  counted_macro_mw  total_with_counted_macro_mw
   C (release 1.5)  18.525            4.840             14.674            28.359
   C1               18.538            4.840             14.674            28.372

The C1 copy makes exactly the power copy's SRAM accesses. The counted figure is the project's own
estimate (run record r27).

Release run
-----------

A clean checkout of ``98df55f`` ran ``make signoff SIGNOFF_FLAGS=--release`` in 44 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1083 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_revc1: 32 passed; not applicable: levels, faults
   15 passed, 0 failed

Nothing was open, every hash held, and the final DEF was byte for byte the record run's
(sha256 ``619651e7...f6``). As sign-off does at a release of over 10,000 cells, the release run
left the kit's extra DRC rules out (590 rules run); the record run ran them (862), with no
marker.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of ``6b3f09f``: 17 of 17 steps passed in
19 min 22 s, while the record run loaded the machine; the C1 copy's function step took 288 s and
its ``DONE_LOST`` run 28 s. On a clean clone of ``9db2ea7``, after the release run, with the
machine otherwise idle: 17 of 17 in 17 min 29 s.
