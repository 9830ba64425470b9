=====================
Building and checking
=====================

Crossfield-RDM builds from its own checkout. It needs the installed EDA tools listed in
`Tools <../tools/README.rst>`_ (synthesis, place and route, the simulator, the equivalence
checker, OpenROAD, Verilator, Yosys and KLayout), the IHP SG13G2 kit in ``$PDK_ROOT``, the
OpenROAD flow's platform files in ``$FLOW_HOME``, and the sign-off command ``signoff``, which
the project runs as installed and never wraps or edits. Everything that belongs to one
particular tool (make includes, the synthesis script, hooks and log excerpts) is kept in
``tools/``.

Every landing runs ``make ci``. A release is signed off by ``make signoff`` on a clean checkout,
first with ``SIGNOFF_FLAGS=--record`` and then with ``--release`` (release history). A layout
stage runs again only when the content of its inputs changes, and every stage runs on eight
threads so that a build repeats exactly.

Make targets
============

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the landing checks: ``signoff`` on lock, design, bench, coverage and mutants of release
       1.1's sources and of the patched copies, revision D's copy among them, with its design
       description compared against C1's; C1's description against the power copy's and its
       ``DONE_LOST`` run; the power
       copy's bench section against the ID copy's and its netlist proved against its RTL; the
       flow through placement with its log, floorplan and scan checks, equivalence of the placed
       netlist and the early sign-off run; revision D through placement from its copy's
       netlist with its log and floorplan checks, its placed netlist proved against the copy's
       RTL (and that proof failing on broken copies) and its early sign-off run
       (``signoff/rdm_revd.toml``), in place of revision C's placement step, since ``make
       signoff`` holds revision C's layout by hash; the 122.88 MHz grade's design description
       against revision D's (and that comparison on four changed copies) and the bench's twelve
       runs at 8.138 ns (``signoff/rdm_revd_fast.toml``, lock, design and bench); the grade's
       coverage, mutants and gate-level runs are left to ``make signoff``, within CI's time
   * - ``make gds``
     - revision A as released in 1.1: synthesis, floorplan, power grid, scan, placement, clock
       tree, routing and GDS in ``build/rdm/flow``; a stage reruns only when its inputs change
   * - ``make uci``, ``make spares``, ``make id``
     - the ECO chain on revision A, each step on the database before it: release 1.2's ACK/RI
       change (``eco/rdm_uci.patch`` on a copy in ``build/uci/src``, flow in ``build/uci/flow``),
       release 1.3's spare cells (``build/spares/flow``, plan in ``flow/rdm_spares/plan.json``)
       and its metal-only ID change (``eco/rdm_id.patch`` on a copy in ``build/id/src``, flow in
       ``build/id/flow``); ``id-src`` and ``id-synth`` stop at the copy and its netlist, and
       ``uci-unit`` and ``id-unit`` run the copies' unit benches
   * - ``make revb``
     - revision B: the decoder port ECO on the metal-only layout (``build/rdm/revb/port``), then
       a setup round on its extracted wires and the round's gate at +0.6 ns setup and +0.03 ns
       hold (``build/rdm/revb``); ``test-revb-timing-check`` runs the gate on the port ECO's
       layout, which it must fail
   * - ``make power-src``, ``make power-synth``, ``make power-unit``
     - release 1.5's power copy: the ID copy with ``eco/rdm_power.patch`` applied in
       ``build/power/src``, its synthesis with clock gating, and its unit benches
       (``tests/power``); ``make power-register-diff`` compares its netlist with the ID copy's
       register by register against the specification's table
   * - ``make power-analysis``, ``make field-power``
     - power of a signed-off layout by unit, clock level, register group, SRAM access and hold
       path (``POWER_SIGNOFF``, ``POWER_DEF``), and the power over one subframe at the field's
       symbol spacing on a final layout (``FIELD_LAYOUT``, ``FIELD_SRC``)
   * - ``make power-handoff``
     - each signed-off revision's power with the SRAM accesses counted at the workload in place
       of sign-off's macro part, the project's estimate (``HANDOFF_REVC_SIGNOFF``,
       ``HANDOFF_REVC1_SIGNOFF``); ``HANDOFF_REVB_SIGNOFF`` adds revision B, for which a
       power-only sign-off run of ``rdm_revb`` on revision B's rebuilt layout is accepted, and
       ``HANDOFF_REVD_SIGNOFF`` adds revision D and ``HANDOFF_REVD_FAST_SIGNOFF`` revision D at
       122.88 MHz, whose accesses are counted at 8.138 ns; a revision whose output is not named
       is listed as not run
   * - ``make revc1-src``, ``make revc1-synth``, ``make revc1-unit``, ``make revc1-bench-done-lost``
     - release 1.6's C1 copy: the power copy with ``eco/rdm_lost.patch`` in ``build/revc1/src``,
       its synthesis, its unit benches (``tests/lost`` among them) and the top-level bench's
       ``DONE_LOST`` run
   * - ``make revd-src``, ``make revd-synth``, ``make revd-unit``, ``make revd-before-src``,
       ``make revd-release19-src``, ``make revd-release111-src``, ``make revd-release112-src``,
       ``make revd-release113-src``
     - revision D's copy: the C1 copy with ``eco/rdm_revd_bench.patch``, ``eco/rdm_revd.patch``,
       ``eco/rdm_revd_collect.patch``, ``eco/rdm_revd_combine.patch``,
       ``eco/rdm_revd_repeat.patch``, ``eco/rdm_revd_long.patch`` and ``eco/rdm_revd_full.patch``
       in ``build/revd/src``, its synthesis with the fabric reset released on a clock edge
       (``build/revd/synth``), its unit benches as C1's, the C1 copy with the testbench patch
       alone in ``build/revd/before``, and release 1.9's RTL with the testbench patch in
       ``build/revd/release19``, release 1.11's in ``build/revd/release111``, release 1.12's in
       ``build/revd/release112`` and release 1.13's in ``build/revd/release113``
   * - ``make check-revd-description``, ``make test-revd-description``
     - revision D's design description against C1's but for the copy's paths, and the comparison
       on three changed copies
   * - ``make test-revd-bench-before``
     - revision D's new tests on the C1 RTL: the workload run's four subframes over 2,600 cycles
       and the resets run's lost transfers must make both runs fail
   * - ``make test-revd-bench-release19``
     - revision D's new workload subframes on release 1.9's RTL: the two-user ACK/RI subframes
       and the small-block subframes, back to back and a period apart, must each miss 2,600
       cycles
   * - ``make test-revd-bench-release111``
     - release 1.12's new tests on release 1.11's RTL: the errors run's abandonment sweep must
       lose a subframe and the workload run's six eight-user subframes must each miss 2,600
       cycles
   * - ``make test-revd-bench-release112``
     - the workload run's subframes 30 to 34 on release 1.12's RTL: two K = 6,016 blocks beside
       K = 40 blocks in three orders and one combined 16QAM block beside a full ACK vector must
       each miss 2,600 cycles, with no other error in the run but subframe 36's miss
   * - ``make test-revd-bench-release113``
     - the workload run's subframes 30 to 32 and 36 on release 1.13's RTL: two K = 6,016 blocks
       beside two K = 40 blocks in three orders and in the fixed order of subframe 36 must each
       miss 2,600 cycles, with no other error in the run
   * - ``make revc``, ``make revc-place``, ``make revc-round``
     - revision C: the power copy's netlist through the stages with revision C's floorplan and
       clock scripts (``flow/rdm_revc``) in ``build/revc/flow``, spares placed with the design,
       then a setup round on its extraction in ``build/revc/final``;
       ``REVC_ARRANGEMENT=columns`` with its own ``REVC_BUILD`` places the column arrangement of
       run r21, and ``scripts/trial_report.tcl`` reads a trial placement
   * - ``make revc1``, ``make revc1-change-timing``, ``make revc1-input-arcs``
     - revision C1: ``flow/rdm_revc1/change.json`` proved against the C1 copy's synthesis
       (``scripts/eco_change.py``), the spares connected and the changed nets routed on Metal1 to
       Metal3 with every other net held, in ``build/revc1/final``; the changed pins' timing before
       and after, and the AHB inputs' setup arcs of revisions C and C1
   * - ``make revd``, ``make revd-place``, ``make revd-cts``, ``make revd-route``
     - revision D: its copy's netlist (``build/revd/synth/rdm.v``) through the stages with
       revision D's floorplan, placement, spare and clock scripts (``flow/rdm_revd``) in
       ``build/revd/flow``, then a setup round on the timing ECO's extraction with the root pads
       and the logic's tie cells shared, the round's gate at +0.6 ns setup and +0.03 ns hold, the
       GDS and the picture, to the final
       layout in ``build/revd/final``; ``revd-place``, ``revd-cts`` and ``revd-route`` stop after
       placement, the clock tree and the timing ECO
   * - ``make revd-trial``
     - the trial placement's path table on ``build/revd/flow/3_place.odb`` at the slow corner with
       ideal clocks, on the placement's estimate and on a global route: the decoder port's input
       and output pin paths, the half-period paths into the SRAM launch registers and launch
       gates, and the banks' read data into the port's output registers, each with its worst
       slack and longest net (``build/revd/flow/trial.txt``)
   * - ``make revd-clock-arrivals``
     - the mean, earliest and latest arrivals of ``core_clk`` and ``fab_clk`` and the mean of
       each ``core_clk`` region on the extraction of revision D's final layout
       (``REVD_ARRIVALS_LAYOUT`` names another), at the slow and fast corners, once with the clock
       ports' driving cells and once with an ideal edge at the pins
   * - ``make revd-ci-flow``, ``make revd-early``
     - revision D through placement as CI runs it, with the log check, the floorplan check on
       revision D's settings and its failing case; ``revd-early`` runs ``signoff run --early``
       with ``signoff/rdm_revd.toml`` on the placed DEF
   * - ``make equiv-revd-placed``, ``make test-equiv-revd-layout``
     - revision D's placed netlist (``build/revd/flow/3_place.v``) proved equal to the RTL of
       the copy that it is placed from, in two steps: the copy's synthesized netlist against
       its RTL (``equiv-revd-netlist``) and the placed netlist against that netlist register by
       register (``equiv-revd-layout``); the test sees the second step pass an intact copy and
       fail a copy with an SRAM pin on the wrong tie, one with a reset buffer cut off its tree
       and one with a register on the other reset tree
   * - ``make views``, ``make check-views``, ``make views-revD``
     - the hand-off views of the five revisions in ``build/views`` (GDS, LEF, Liberty by corner
       and mode, netlist, SPEF, SDC by mode, pin order table), and their read-back;
       ``views-revD`` and ``check-views-revD`` build and read back revision D's alone
   * - ``make port-arcs-revd``, ``make test-port-arcs-revd``
     - the worst port arcs of each port group, revision B's functional models beside revision
       D's, at the slow and fast corners (``build/revd/handoff``); the test sees the comparison
       fail on a model cut off halfway, a table one value short and a missing hold arc
   * - ``make signoff``
     - every layout and the views of the five revisions, each read back, with the abstracts of
       revisions C and C1 against release 1.4's pins and revision D's against revision B's;
       release 1.6's revision C1, release 1.5's revision C, release 1.3's layouts and the chain's
       starts held to their hashes (``check-chain-starts``, and ``test-chain-starts-check`` on
       changed DEFs); then ``signoff run`` on
       ``signoff/rdm_revd.toml`` (115 MHz) and ``signoff/rdm_revd_fast.toml`` (122.88 MHz), two
       at a time on seven cores each, and ``own-checks-revd``; ``SIGNOFF_FLAGS=--release`` or
       ``--record`` passes through, and ``SIGNOFF_CONFIGS`` names other configurations
   * - ``make check-chain-starts``, ``make test-chain-starts-check``
     - the final DEFs of the chain's starts (release 1.1's and 1.2's revision A) against
       ``runs/chain_starts.sha256`` (run r17), of release 1.3's spares layout, revision A as
       delivered and revision B against ``runs/release_1_3.sha256`` (run r20), of release 1.5's
       revision C against ``runs/release_1_5.sha256`` (run r26) and of release 1.6's revision C1
       against ``runs/release_1_6.sha256`` (run r30), each built first where needed; the test
       moves one component in copies of the ID layout's and revisions C's and C1's DEFs and sees
       the check fail on each. Release 1.7's and 1.8's revision D is held to
       ``runs/release_1_7.sha256`` (run r33) at the commits of release 1.8
   * - ``make revd-grade-timing``, ``make test-grade-table``
     - each path class of revision D's final layout on its extraction, in both modes at 8.695
       and 8.138 ns: worst setup at the slow corner, worst hold at the fast corner, the period at
       which setup reaches zero, the slack at the grade against the +0.6 ns aim, and the
       synchronizers' settling time (``build/revd/final/grade/table_*.rst``); the test sees the
       table fail on a slack that is not a number, a missing class, reports of two modes and a
       cut line
   * - ``make views-revD-fast``
     - the 122.88 MHz grade's constraints for the top level: revision D's functional
       constraints resolved on its layout with ``core_clk`` at 8.138 ns
       (``build/views/revD_fast/rdm_func.sdc``)
   * - ``make check-revd-fast-description``, ``make test-revd-fast-description``
     - the grade's design description against revision D's but for ``core_clk``'s period and target,
       and the comparison on four changed copies
   * - ``make own-checks-revd``
     - the own checks on revision D's final layout: floorplan with revision B's pin windows,
       clock tree at both corners, TopMetal2 spacing, scan shift through the eight chains,
       four-state reset on revision D's copy, spares with the ``hrdata`` reach, the abstract's pins
       and straps against revision B's table, the mean clock arrivals against revision B's and
       the new testbench tests failing on the C1 RTL
       models, each also run once on a bad input; revision D is not an ECO, so the ECO change
       check does not run
   * - ``make check-floorplan-revd``, ``check-spares-revd``, ``check-lef-pins-revd``,
       ``check-clock-means-revd``, ``spares-table-revd``
     - revision D's single checks and table: the floorplan on revision D's settings (outline,
       keep-outs, revision B's pin windows, SRAM array, chains and spare flops); the spares
       against revision D's plan with the ``hrdata`` set whole or in two halves and every
       ``hrdata`` register within 70 um of one of its spares (``REVD_SPARES_DEF`` names another
       layout, such as ``build/revd/flow/3_place.def``); every signal pin and supply strap of the
       abstract at revision B's layer and rectangle (``doc/pins_revB_lef.csv``); the mean
       ``core_clk`` and ``fab_clk`` arrivals of the functional models within 50 ps of revision
       B's at the slow, typical and fast corners; and the spares as a table;
       ``test-floorplan-check-revd``, ``test-spares-check-revd``, ``test-spares-reach-revd``,
       ``test-lef-pins-check-revd`` and ``test-clock-means-check-revd`` run them on bad inputs
   * - ``make own-checks-revc1``, ``own-checks-revc``, ``own-checks-id``, ``own-checks-revb``, ``own-checks-spares``
     - the own checks on one layout: floorplan, clock tree, TopMetal2 spacing, scan shift,
       four-state reset, the ECO change count and the spare check, each also run once on a bad
       input
   * - ``make check-floorplan-revc``, ``check-spares``, ``check-spares-revc``,
       ``spares-table``, ``cell-classes-revc``
     - single checks and tables: revision C's floorplan on its settings, the spare checks
       (kinds by region, cluster spread, distance from every register to a full cluster, spares
       used and left, revision C's cluster anchors) and the clusters as a table; every check has
       a ``test-`` target that runs it on bad inputs
   * - ``make bench-verilator``, ``make bench-sim``, ``make bench-random``, ``make xcheck``
     - release 1.1's testbench's twelve runs in Verilator, in the simulator and from random
       start states, and the four-state reset check; the patched benches run in sign-off and in
       ``make ci``
   * - ``make cell-classes``, ``make repair-classes``, ``make clock-levels``,
       ``make metal-density``, ``make wire-classes``, ``make timer-compare``,
       ``make clock-gate-clones``
     - reports on a final layout: cells by class, repair buffers by step, clock cells by depth,
       density per layer, wire by net class, the router's slack against sign-off's, and the
       trial of copied clock gates
