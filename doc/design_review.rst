=============================
Crossfield-RDM design review
=============================

The plan was reviewed by engineers who had no part in it and who were given only the
requirements and the plan. They worked concrete cases through it and reported the faults
they could show. A second reading of the plan added R13 to R18, a review of revision A's
closure added R22 to R27, and a review of release 1.0 added R28 onwards. R42 comes from the review
of release 1.2, and R43 to R47 from a reading of release 1.3's plan against the project's
scripts and sign-off's notes. R48 to R52 come from a reading of release 1.4's plan for revision
C against the requirements, the locked limits, the project's scripts and run records, and the
kit's SRAM views. U1 to U4 come from a reading of release 1.5's plan, the power recovery of
revision C, against the requirements, the RTL, the kit's clock gate model, sign-off's notes on
equivalence and mutants, and the run records of the clock trees. V1 to V5 come from a reading of
release 1.6's plan, the ``DONE_LOST`` change put into revision C in metal alone, against the
requirements, the AHB slave's RTL after the power patch, the spare sets, release 1.3's
metal-only change and sign-off's notes on frozen checks and equivalence. W1 to W4 come from two
readings of release 1.7's plan, revision D, the C1 copy built anew as a drop-in for revision B,
against the requirements, the specification's memory, timing, floorplan and power-recovery
sections, the integration notes on clocks and budgets, the clock and closure run records,
revision B's pin table and the flow's setup and floorplan scripts. X1 to X7 come from a reading
of release 1.8's plan, revision D signed off again with ``core_clk`` at 8.138 ns, against the
requirements, the constraints, sign-off's manual and its rule for how included limits bind, the
testbench's clock handling, the SRAM Liberty and revision D's run records. Y1 to Y5 come from a
reading of release 1.9's plan, revision D's mends of the first fabric cycles after a reset and of
the ACK/RI reads during the data pass, against the requirements, the interface, the RTL patch,
the constraints and the testbench patch, with the testbench and benches of the reviewers' own run
on copies of revision D. Z1 to Z5 come from a reading of release 1.10's change, the data pass
from symbol 11, against the requirements, the interface, the specification and the RTL patch,
with the reviewers' own probes of block orders and legal mixes of users on copies of revision
D. AA1 to AA3 are the faults of release 1.11's combining that were shown after it landed, and
the hazard that its mend exposed. AA4 to AA7 come from a reading of releases 1.11 and 1.12
against the interface, the specification and the two RTL patches, with the reviewers' own
testbench runs on a copy of release 1.12 (FORMAT failures, abandonments and core resets at every
phase of combining, and 740 random subframes of two to eight small users). AA8 comes from a
reading of release 1.13's first rule for long blocks, with 621 subframes of the reviewers' own
sweeps run on it and on release 1.12 (every legal K from 168 to 1,184 for one 16QAM user with
a small ACK vector, users with and without ACK/RI side by side, and 100 random mixes of one to
six users with long repeated blocks). AA9 to AA11 come from three readings of release 1.14's
full-stream mend in its first three forms, with the reviewers' own sweeps of full subframes on
it and on release 1.13 (about 500 generated subframes, then 1,450 and 1,800 with legal transport
block sizes, 14 fixed cases in five orders and two spacings, and abandonments and core resets
at every phase of the new walks). Each row gives the failing case, how serious it is, what
changed, and the test or run that covers it now. A run named
``test=NAME`` is a run of the top-level testbench (design.json).

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 25 20 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Eight 16QAM users on 25 PRBs (seven of 3 PRBs, one of 4) need 1,056 words a stream when each column is rounded up to whole words, against 1,024.
     - serious
     - Code blocks are stored column after column at offset cc R + rr with no rounding but to a word boundary at each block.
     - ``test=eight_users``: that allocation, every bank word checked
     - fixed; the run passes
   * - R2
     - Read-modify-write on every word touch costs eight accesses in three cycles, so 14,400 LLRs take about 2,220 cycles before overheads.
     - serious
     - Each stream assembles its word in registers and writes it once with its mask. It reads first only on a repetition pass. The budget counts SRAM accesses.
     - ``test=workload`` (collect_cycles against 2,600); ``test=ratematch`` (K = 168, so R mod 12 = 6, with repetition)
     - fixed; the run passes
   * - R3
     - A 16QAM user with a two-bit ACK and Q'_ACK = 6 gets its coded symbols in the order 4, 5, 0, 3, 2, 1 from a top-down reader.
     - serious
     - The ACK/RI pass reads bottom-up in the standard's column order.
     - ``test=users``: multi-bit ACK and RI checked in order against the model
     - fixed; the run passes
   * - R4
     - After power-up or a core reset the banks hold stale words, and the first subframe adds onto them.
     - serious
     - The release of ``core_rst_n`` starts the bank clear, and ``dec_ready`` stays low until it ends.
     - ``test=reset_traffic``: the first subframe after each reset checked word by word
     - fixed; the run passes
   * - R5
     - A reset of one domain alone breaks a half-finished commit or status transfer, or gives a false interrupt.
     - serious
     - Four-phase handshakes with both ends reset by either reset; a commit in flight is discarded and flagged; minimum reset length 50 ns.
     - ``test=reset_traffic``, ``test=reset_commit``, ``test=reset_status``: each reset alone and together, mid-traffic, at each cycle of a commit and of a status transfer
     - fixed; the run passes
   * - R6
     - A late collection lets the next subframe overwrite rows that are still unread.
     - serious
     - The next subframe's first beat abandons the unfinished one with ``OVERRUN``, and it never raises ``dec_ready``.
     - ``test=decoder_hold`` (late release), ``test=errors`` (held ACK/RI stream, truncated last symbol)
     - fixed; the run passes
   * - R7
     - The SRAM stack (3 x 191.34 + 180 + 250 um) was taller than the 1,000 um core.
     - serious
     - Bands of about 165 and 245 um, array at x 783 to 3,217.
     - the floorplan script and the floorplan check on the final layout
     - fixed; the check passes
   * - R8
     - SRAM inputs need up to 1.38 ns of hold at the slow corner, which would take 1,300 to 2,500 delay cells.
     - serious
     - SRAM inputs are launched from falling-edge registers in the wrapper. Bits 63:60 are tied.
     - sign-off timing at both corners; the scan shift simulation
     - fixed; hold and setup met, and every chain shifts
   * - R9
     - 64QAM on 25 PRBs needs 1,800 store words, and three K = 4,928 blocks overflow a stream, but nothing refused such a set.
     - serious
     - A commit over either capacity is refused with ``COMMIT_REFUSED`` and the old set is kept.
     - ``test=commit``
     - fixed; the run passes
   * - R10
     - Revision B's configuration included only the locked limits, whose 3.5 ns entry for ``dec_*`` binds first.
     - serious
     - Revision B includes a budget file of its own ahead of the locked limits.
     - the whole sign-off run of revision B (run r13), with ``dec_*`` at 4.3 ns
     - fixed
   * - R11
     - Hold, tree and repair cells move 31,000 synthesized cells to about 34,000 placed.
     - minor
     - ``LANES`` is chosen for the placed count.
     - the record of the ``LANES`` choice in runs/
     - closed: ``LANES`` = 8, the fewest that meets 2,600 cycles for every 14,400-LLR run
   * - R12
     - The locked limits have no bound on insertion delay or skew, and the cell ceiling is loose.
     - minor
     - The cell ceiling stays. Insertion delay and skew are measured by the project's own script, because sign-off's figures leave out the SRAM clock pins.
     - the clock-tree check on the final layout
     - closed: the check passes at both corners
   * - R13
     - Subframe N is held by a slow loader when N+1 is complete and N+2's first beat comes. The abandon rule cleared the banks, which still held N.
     - serious
     - On abandonment the banks are cleared only if the block owns them. If the decoder holds them, only the waiting subframe is dropped.
     - ``test=decoder_hold``: abandonment while the decoder holds the banks
     - fixed; the run passes
   * - R14
     - K = 168 with 14,400 LLRs puts the first eight permuted columns of each pass in bank 0 under an even and odd split, about 3,500 cycles. A group of eight can touch four words (K = 4,032, rv 0, LLRs 1,384 to 1,391).
     - serious
     - Bank select by the parity of the word address. The crossbar handles every word that a group touches.
     - ``test=ratematch``: K = 168 and K = 4,032
     - fixed; the run passes
   * - R15
     - An ACK/RI pass after the last symbol costs up to 1,200 cycles of output before the data pass (Q'_ACK = 1,200 at 16QAM), breaking 2,600.
     - serious
     - The ACK/RI pass starts when symbol 10 is stored, since the ACK and RI columns end at column 10. That held only with the symbols a symbol period apart: with them back to back the data pass's reads held the store until its end, and the rest of the ACK/RI pass followed it (3,266 to 3,622 cycles for the four subframes of the workload run). In revision D an ACK/RI read goes ahead of each data read (Release 1.9, ACK/RI reads during the data pass); revisions A to C1 keep the fault.
     - ``test=uci_max`` (symbols a period apart, 1,626 cycles); ``test=workload``'s four subframes with full ACK vectors and the symbols back to back, each held to 2,600 cycles (2,031 to 2,584 cycles in revision D)
     - fixed in revision D; Y1 and Y2 (release 1.10) for the cases that R15 left over 2,600
   * - R16
     - A fabric reset at the core's copy leaves a mixture of two sets marked valid.
     - serious
     - The core copies into a holding set and moves it into the pending set only when the handshake has ended, so a reset before that leaves the pending set unchanged.
     - ``test=reset_commit``
     - fixed; the run passes
   * - R17
     - The plan did not say when a commit takes effect, so a commit during symbol 6 could change the modulation of the subframe in progress.
     - serious
     - A commit goes into a pending set that becomes active at the next subframe's first beat.
     - ``test=users`` and ``test=commit``: a commit after a first beat waits for the next subframe
     - fixed; the run passes
   * - R18
     - Abandoning a subframe while an ACK vector is half sent leaves an AXI4-Stream packet open, or drops ``uci_tvalid`` without a handshake.
     - serious
     - Queued beats are sent, then one zero beat with ``uci_tlast`` and the aborted bit closes the vector.
     - ``test=errors``: held ``uci_tready`` across the next first beat
     - fixed; the run passes
   * - R19
     - Four K = 40 blocks repeated over a full store (18,144 LLRs) take 11,460 cycles, over one symbol period. Two-row columns make every column touch its own read and write.
     - minor
     - None in the design. A small block is a user's only code block, and a retransmission keeps its first modulation (3GPP TS 36.212, 5.1.2; 3GPP TS 36.213, 8.6.1), so the worst legal loads are K = 40 on 25 PRBs of QPSK, K = 168 on 16QAM, K = 432 on 20 PRBs of 64QAM and eight K = 40 users. The specification's Known limits give the derivation. Subframes outside the standard are abandoned with ``OVERRUN``.
     - ``test=corners``: the four legal loads, worst 4,703 cycles, and the four K = 40 blocks abandoned with the next subframe intact; the unit test of bit collection keeps that case as documented behaviour
     - fixed; every legal load meets 8,200
   * - R20
     - The design synthesizes to 34,000 cells and places to about 45,000 instances, against 31,000 planned, so the 4,000 x 1,000 um core reached 59.8%.
     - minor
     - The outline grows to 4,294 x 1,074 um at 4:1, derived from the first routed layout.
     - the floorplan check: 51.9%
     - fixed
   * - R21
     - Scan chains begin on falling-edge SRAM input registers, which leave a half-period port budget no time at all (1.9 ns short on four chains).
     - serious
     - Each chain's scan ports are timed from the edge of the register that they meet.
     - sign-off timing in both modes
     - fixed
   * - R22
     - The stream writer's queue index, the row reader's pair select, the store's word rotation and the ACK/RI queue read past the end of their arrays, so the equivalence reference carried x values that the checker took as don't-care.
     - minor
     - Every array spans its index's whole range, with the spare entries tied to zero, and the equivalence proof runs with x free.
     - the equivalence proofs of the synthesized and placed netlists, and sign-off's ``equiv`` and ``rtl`` (run r08)
     - fixed
   * - R23
     - Sign-off's RTL comparison listed all of bit collection as retimed, because synthesis named the joined rows of its lane arrays apart from the RTL. Nothing there is retimed.
     - minor
     - The stage registers are packed arrays, whose bits keep the RTL's names, and the entry is gone.
     - sign-off's ``rtl``: 10,448 of 10,448 registers proved (run r08); revision B's configuration has no retimed entry either since R32 (``rtl`` on revision B, run r16)
     - fixed
   * - R24
     - The ACK/RI pass of full vectors (Q'_ACK and Q'_RI of 1,200) lasts 9,934 cycles after symbol 10 is stored, longer than a symbol period. With symbol 11 sent right after symbol 10, collection ends 9,242 cycles after the last beat.
     - minor
     - Release 1.1: the interface stated the spacing that the bounds relied on. Release 1.2: the pass sends a beat a cycle from a second row buffer and starts the next row's read while the current row is sent, put into release 1.1's layout as a functional ECO, and the spacing condition is gone. Backpressure on ``uci_tready`` delays collection by at most the cycles that beats wait at the port, which the interface states.
     - ``uci_burst`` is a sign-off run of the patched bench, held by the goal ``bench_uci_burst_cycles`` of at most 8,200: 3,802 and 3,995 cycles (run r17 and the release run); it also checks the backpressure bound, the ACK/RI rate and an abandon in mid-pass
     - fixed in release 1.2
   * - R25
     - The timing ECO read sign-off's extraction, because the router's own estimate of the clock branches was up to 0.17 ns early at the fast corner, and its hold repair added 802 buffers for 32 ends.
     - minor
     - The flow extracts the routed layout with OpenROAD and the kit's rules, which gives sign-off's files. Hold repair pads only the ends under its margin, and scan chains are stitched by clock net, so no hop crosses between gated branches.
     - ``make extraction-compare`` (run r10: 0.000 ns on every branch and worst path); 104 hold buffers in the final layout (run r13)
     - fixed
   * - R26
     - The planned 31,000 placed cells was an estimate, and one tie cell was placed for each tied SRAM pin (1,364).
     - minor
     - Neighbouring tied SRAM pins share a tie cell within the fanout limit, and the specification gives the final count by class.
     - ``make cell-classes`` on the final layout: 43,706 standard cells, 184 tie cells (runs r11 and r13)
     - fixed
   * - R27
     - The README's picture showed the routing mesh, which hid the floorplan.
     - minor
     - The picture draws cell density, the named SRAMs, the pins by interface and faint supply straps.
     - ``make doc/layout.png`` from the final layout of run r13, and ``make doc/layout_revB.png`` for revision B (R35)
     - fixed
   * - R28
     - Release 1.0's clock tree was built by default: leaves of ``inv_16`` under ``buf_16``, sinks twelve to sixteen cells below the port, single-load repeaters such as a ``buf_1`` driving 7 fF, 2,472 buffers and inverters taking 13.5 mW of 38.9 mW, and 2.521 ns of insertion delay against 2.7 ns.
     - serious
     - A planned tree (specification, clocking): the trunk to eight regions, then levels of at most eight neighbouring pins with buffers sized by load and no inverters, each gate, SRAM branch and register group a tree of its own, balancing delay only at the roots of groups and regions, trimmed on the extracted wires.
     - runs r14 (four attempts) and r16: 2,389 buffers and inverters, 7.80 mW of clock power at the workload, skew 0.366 ns at the slow corner (aim 0.42 ns); insertion delay 2.381 ns misses the 2.2 ns aim, with what limits it in r14
     - fixed in structure, power and skew; the insertion aim is open
   * - R29
     - The core reset left its synchronizer through a daisy chain of 33 repair buffers (35 deep on a rebuild), the fabric reset 9, and ``scan_en`` 27, because repair grew them during placement.
     - serious
     - The resets and the scan enable are planned buffer trees built before electrical repair and kept from it, and the synchronizers sit by their pins.
     - run r15: five cells from the core reset multiplexer to any reset pin, recovery +5.665 ns at the slow corner and removal +0.349 ns at the fast one
     - fixed
   * - R30
     - The raw ``core_rst_n`` port's input delay counted from the mean clock arrival while its ``set_max_delay -ignore_clock_latency`` counted from the edge, so the check charged 2.4 ns of clock latency to the port; it was the worst check of release 1.0 (+0.249 ns).
     - minor
     - Both raw reset ports' input delays count from the clock edge, with the reason in the constraints.
     - run r15: +2.719 ns at the slow corner
     - fixed
   * - R31
     - The final layout held 8,312 repair buffers, many serving no limit: the placer's own repair stayed in the netlist (4,984 cells), 1,294 buffers held the tied reset pins, and placement's setup repair resized 3,333 cells for four ends that the ideal clocks left short.
     - serious
     - The placer's repair is taken out after placement, setup repair waits for the tree and then touches failing paths only, the ECO keeps 0.6 ns on the extracted wires, and each repair step's changes are recorded (``make repair-classes``).
     - run r15: 3,408 repair buffers, chains of at most four, six ``buf_1`` pairs
     - fixed
   * - R32
     - Revision B's sign-off configuration still listed all of bit collection as retimed, which the second freeze made untrue, and the two configurations repeated their shared entries.
     - minor
     - The entry is gone, and the shared entries stand in one included file, ``signoff/rdm.common.toml``.
     - run r16, both configurations
     - fixed
   * - R33
     - The release run's DRC took a quarter of r13's time without saying why.
     - minor
     - The run record quotes sign-off's notes on decks: a release of over 10,000 cells leaves out the kit's extra rules. It names the whole run that gave each layout's clean result with the extra rules.
     - ``runs/r13_release.rst``; ``runs/r16_release_1_1.rst`` for release 1.1
     - fixed
   * - R34
     - The hand-off had no timing models in scan shift mode.
     - minor
     - ``make views`` writes shift-mode Liberty models for both revisions at the slow and fast corners, one session a corner and mode, and reads them back.
     - ``make check-views``, ``runs/views_shift.rst``, run r16
     - fixed
   * - R35
     - The integration notes showed revision A's floorplan only.
     - minor
     - Revision B's picture marks the moved pins and the cells that the ECO changed.
     - ``make doc/layout_revB.png``
     - fixed
   * - R36
     - The own checks' summary printed the last three lines of each check's log, which cut the clock check's slow-corner ``core_clk`` line from ``make signoff``'s output.
     - minor
     - A passing check prints every line with a figure or verdict.
     - ``make own-checks`` in run r16
     - fixed
   * - R37
     - Release 1.1's timing ECO kept 0.6 ns of setup in hand on the grounds that the router's timer prices weak drivers of long nets too cheaply, at 1,061 repair buffers and 443 resizes; the gap was never measured end by end.
     - minor
     - Measured on sign-off's own parasitics, the drivers' delays agree within a picosecond. The gap comes from the port budgets' reference register, chosen once before the parasitics are read, the timing of an output's reference pin, and the router's joint-input model; ``flow/rdm_uci/timer.tcl`` and the ECO stages' hooks set these as sign-off does. The rest is the detailed route of the changed nets, so the functional ECO keeps 0.66 ns. Release 1.1's own stage stays as it is, so that ``make`` rebuilds it.
     - ``make timer-compare``: worst 200 ends within 12 ps for setup and 0.5 ps for hold (run r17); a scratch ECO at 0.60 ns freed 24 cells and no measurable power but read +0.563 ns at sign-off, at 0.66 ns +0.647 ns
     - fixed for the ECO stages
   * - R38
     - Run r14 and the README said that copies of the wide-spread clock gates were not tried because they change what sign-off's ``equiv`` and ``rtl`` compare. That was never run.
     - minor
     - A scratch layout of release 1.1 with the three gates copied and their loads split by region passes ``equiv`` and ``rtl`` with every register, clock and reset proved, so the reason is struck from r14 and the README. The insertion-delay attempt itself stays untried.
     - ``make clock-gate-clones`` and ``make clock-gate-clones-signoff`` (run r17)
     - fixed
   * - R39
     - Wire length grew from 3.81 m to 4.20 m in release 1.1 and the split by net class was not measured.
     - minor
     - ``scripts/wire_classes.py`` splits routed wire into clock trees, reset and scan enable trees and signal nets, and holds the total to sign-off's recorded figure: signal nets took 323 mm of the 389 mm, the scan enable tree 41 mm and the reset trees 30 mm, and the clock trees 5 mm less.
     - ``make wire-classes`` (run r17, releases 1.0, 1.1 and 1.2)
     - fixed
   * - R40
     - Sign-off's DRC leaves density out, and the integration notes said nothing of metal fill.
     - minor
     - The integration notes state that the block carries no fill, what the top level's fill and density check must do over it, SRAMs included, and each revision's density per layer in the kit's 800 um windows, measured from the GDS by ``scripts/metal_density.py``.
     - ``make metal-density`` and ``make test-metal-density`` (run r17)
     - fixed
   * - R41
     - A late change of the signed-off block must touch as little as the fix needs: macros, pins, outline, power grid and the clock tree's trunk, branches and gates as released, at most 5% of the standard cells changed, and the netlist proved equal to the patched RTL.
     - serious
     - The change is a patch in ``eco/`` and a scripted ECO on release 1.1's revision A database (``make uci``): changed cones found by function and copied in, kept cells locked, new registers on new leaves within the fanout limit, timing repaired on the ECO's cells alone. Revision B is rebuilt on it by ``make revb``.
     - sign-off on ``signoff/rdm_uci.toml`` (``frozen``, ``equiv``, ``rtl``, the goal ``cells_changed_pct``) and the own ECO change check, which also holds the tree's cells and the macros as placed (run r17 and the release run)
     - fixed
   * - R42
     - The ID register read 0x5244_4D01 in releases 1.0, 1.1 and 1.2, so software can't tell release 1.1's ACK/RI pass, which needs symbol 11 a symbol period after symbol 10 when full ACK and RI vectors are configured, from release 1.2's, which does not.
     - minor
     - The ID register's low byte is the revision of the block's function, 0x02 from release 1.3 (``eco/rdm_id.patch``), put into the layout by a metal-only ECO on spare cells. The interface tells software what 0x01 means.
     - the patched bench's ``ahb`` and ``resets`` runs and the AHB slave's and top's unit benches, which fail against the released RTL; sign-off of ``signoff/rdm_id.toml`` (equivalence and the proof against the patched RTL in run r19)
     - fixed in release 1.3
   * - R43
     - The own scan check counted every scan flop and failed when one was on no chain, so tied spare flops would fail it on every layout with spares. Putting them on the chains would need live clocks, new tree sinks and shift hops.
     - serious
     - Spare flops stay off the chains while unused, with every input tied low. The scan and floorplan checks report the ``spare_*`` flops apart and check every other flop as before, and sign-off's frozen table lists them as exceptions in the logic and the clock tree, with the reason. A fix that uses one threads it into the nearest chain in metal or writes down the coverage lost (specification, Spare cells).
     - the own checks on the spares layout, the metal-only ECO and revision B, 14 of 14 on each in run r19; ``make test-scan-spares`` and ``make test-spares-check`` fail on a spare flop put on a chain or left untied; 66 of 66 spare flops off the chains with their inputs tied
     - fixed
   * - R44
     - The router moves neighbouring wires, clock trunks among them, to make way for new ones even where they are marked fixed. Routing the tie nets or a metal fix into the finished layout would change nets that the plan keeps, move the ``hrdata`` slacks by tens of ps and change the masks above Metal3.
     - serious
     - Both stages route only their new or changed nets, in a session read from the DEF in which every other net is a special net whose wires the router never moves, and splice the routed nets' wiring into the DEF. Sign-off's frozen table keeps the layers from Via3 up, and the goal ``nets_rerouted`` bounds the nets with new wiring.
     - ``[frozen]`` and ``nets_rerouted`` of ``signoff/rdm_spares.toml`` and ``signoff/rdm_id.toml``; run r19: the 45,485 nets of release 1.2 keep their DEF entries byte for byte in the spares layout, and the metal-only ECO changes five nets and cuts two tie nets
     - fixed
   * - R45
     - The ID change lands on ``hrdata`` bits in the AHB read multiplexer, which holds the block's worst path with 44 ps above the project's +0.6 ns aim (+0.644 ns in release 1.2). An added gate level or a far spare costs more than that, and moving spares after the fact proves nothing about a later fix.
     - serious
     - A cluster of 38 spares beside the read multiplexer, with the kinds of the ``hrdata`` cones, anchored at the median place of the 32 ``hrdata`` registers. The patch tries first a spare in place of the last gate, at equal depth, and the change is timed in a trial before the spares stage is signed off.
     - the trial in run r19 (router's timer on the project's extraction): anchored at the registers' mean the change read +0.22 ns on ``hrdata[1]``, at the median +0.73 ns, and the worst end ``hrdata[9]`` stayed at +0.63 ns; the equal-depth form was not available (the cones end on ``o21ai_1``, and no existing net gives the ID read term in a form that a four-input spare can take), so each bit gained a gate, at 0.37 and 0.44 ns; sign-off of ``signoff/rdm_id.toml``: +0.635 ns at ``hrdata[9]`` (run r19)
     - fixed for the ID change; a later fix through an added gate on the worst ``hrdata`` ends would take them under the aim (specification, Spare cells)
   * - R46
     - Antenna faults are mended with diodes, which are base-layer cells that a metal-only change can't add, and a spare's minimum-size input on a long new net is the likeliest fault. A jumper would need the upper metals that the change keeps.
     - serious
     - Every cluster carries antenna diodes (two, four by the read multiplexer, 68 in all), open until a fix connects one. The masks that a change alters are taken from its routes and listed.
     - the router found no antenna fault on either stage's routes, and the ID change needed no diode; sign-off's antenna check passed on the spares layout and the metal-only layout (run r19); the masks of each stage in the integration notes
     - fixed
   * - R47
     - A setup round closed to +0.60 ns on the router's own settings read +0.563 ns at sign-off in release 1.2's trial, because the detailed route of the changed nets moves slack by up to 0.06 ns. Adding the round to the released port ECO would also change release 1.2's revision B.
     - serious
     - Revision B has a stage of its own after the released port ECO (``flow/rdm_revb``), with the corrected timer and 0.66 ns of setup margin, extraction after its own route and a gate that fails below +0.6 ns of setup or +0.03 ns of hold. Release 1.2's revision B is built from its own commit.
     - run r18 on release 1.2's revision A: +0.589 ns before the round and +0.671 ns after it at sign-off; run r19 on release 1.3's revision A: +0.663 ns of setup and +0.052 ns of hold at sign-off, 2.60% of the cells changed
     - fixed
   * - R48
     - Revision C's clock aims were first measured from a root at the core's centre, but the clock enters at an edge pin. From the north edge's SRAM gap the farthest sink is about 3.4 mm away, as in revision A, which measured 2.549 ns with about 1 ns in its trunk and the rest set by the wide clock gates, and from the west edge 3.8 mm, which would eat most of revision A's margin to the 2.7 ns limit.
     - serious
     - ``core_clk`` on the north edge in the gap nearest the centre; the wide clock gates copied per group of their registers; the expected insertion delay derived from revision A's measured parts before the first tree (specification, Revision C, Clock tree); a miss of the 2.2 and 0.45 ns aims written down with its figures.
     - the own clock check on revision C's final layout at both corners (run r22): 2.246 ns and 0.273 ns at the slow corner, 1.126 and 0.228 ns at the fast one, after three routed attempts
     - fixed; the insertion aim is missed by 46 ps (specification, The tree as built)
   * - R49
     - Deriving revision C's outline again at 52% from its first routed layout could break the locked die-area goal, which allows at most 400 rows at 2:1, while revision A's first routed 1.036 mm2 and the spares already need more core than 400 rows give at exactly 52%.
     - serious
     - The outline is fixed in the plan at 398 rows (die 3,054.24 x 1,527.12 um, 4.664 mm2), utilization moves within the floorplan check's tolerance, and the die is never grown past the goal.
     - sign-off's ``die_area_um2`` goal and the own floorplan check on revision C (run r22)
     - fixed
   * - R50
     - About 431 um of revision C's 930 um of band height faces no SRAM pins, since every SRAM has its pins on one long edge, while the floorplan check demanded blockages from the array to both edges, a 4:1 aspect and revision B's pin window, so revision C would lose a third of its logic area or fail CI.
     - serious
     - The band under the store takes the height beyond the pin-facing channels as logic area. The floorplan check takes its aspect, keep-outs and pin windows as settings of each revision (``die_aspect``, ``edge_keepout``, ``pin_free_sides``, an empty revision B window), and revisions A and B read the same as before.
     - ``make check-floorplan-revc`` and ``make test-floorplan-check-revc`` (a south pin, an open gap, an open south strip and a wrong aspect each fail), in CI on the placed layout and in the own checks on the final one; revisions A and B's outputs compared line for line before and after
     - fixed
   * - R51
     - With the decoder port's registers at the east mouth, the path from the port's address register to the west column's falling-edge launch registers would carry about 2.3 mm on about 3.8 ns, near zero slack with the skew.
     - serious
     - The request registers stay in front of their banks as in revision A, so that only the pin paths, with 4.9 ns inside the block, carry long wires. The trial records each arrangement's longest wire on both kinds of path.
     - run r21: in the rows kept, the longest net on a half-period path is 902 um (+0.974 ns at global route) and on a pin path 2,054 um (+2.969 ns); sign-off timing of revision C (run r22)
     - fixed
   * - R52
     - Run r19 recorded no hash of release 1.3's spares, metal-only and revision B DEFs, and the hash file held only run r17's two, so hashes taken later would compare a build with itself.
     - serious
     - Before the first revision C commit the three layouts were rebuilt on a clean checkout of the release's flow, their hashes committed, and ``make check-chain-starts`` extended to them; a changed DEF is seen to fail it.
     - run r20; ``make check-chain-starts`` and ``make test-chain-starts-check`` in ``make signoff``
     - fixed
   * - U1
     - A clock gate on the true clock latches the SRAM request one cycle late. ``sg13g2_slgcp_1`` latches its enable while its clock is low and the launch registers sit behind the branch inverter, so with the gate on ``clk`` a lone write after idle reaches the macro with the address and data of the cycle before, and the decoder reads an erasure.
     - serious
     - The launch registers' gate runs on the inverted clock behind the branch inverter, enabled by ``req``, and latches the request launched at the rising edge; the request into the gate is timed as a half-period path to an early-clocked pin; that gate level is counted in the insertion-delay derivation (specification, Power recovery).
     - ``tests/power`` wrapper bench: a lone write and read after idle runs of 1 to 2,048 cycles and right after a 512-write bank clear, against an array model and the ID copy's wrapper (a scratch wrapper with the gate on the true clock fails it); the locked bench on the power copy's RTL, synthesized and final netlists; sign-off timing of the gate's enable (run r25)
     - fixed
   * - U2
     - Sign-off's ``rtl`` against the locked ID description compares the wrong RTL: a configuration has one design, so ``u_bank_s0.addr_launch[0]``, which holds in the power netlist without a request, fails against the ID RTL, and coverage and mutants would measure the ID RTL and never the new logic.
     - serious
     - ``designs/rdm_power.json`` describes the power copy with the ID description's bench section, and revision C's configuration names it. ``make check-power-bench`` compares the two bench sections.
     - ``make check-power-bench`` and ``make test-power-bench`` (three changed copies rejected) in CI; ``rtl``, ``equiv``, coverage and mutants on the power copy (run r25)
     - fixed
   * - U3
     - The SRAM output registers are read while they hold: ``rdm_row_reader`` takes a row later than it arrives when ``row_free`` is low, so an assertion that a held output register is unread fires on legal traffic.
     - minor
     - The output registers are listed as loading an unchanged value, since the macro holds ``A_DOUT`` between reads. A unit bench asserts that ``A_DOUT`` is stable in every cycle without a read. The mutant that holds this gate open is release 1.4's logic, which the locked bench cannot tell apart.
     - ``tests/power`` wrapper bench (``A_DOUT`` stable without a read; ``rdata`` equal to ``A_DOUT`` whenever it holds; a wrapper with the gate held open fails only its forced-``A_DOUT`` case); sign-off's mutant run on the power copy did not draw that mutant (run r25)
     - fixed
   * - U4
     - Dropping gate copies for power brings the wide-gate delay back: an uncopied ``u_block_gate`` gives about 2.3 ns and the new SRAM gates add 0.2 to 0.35 ns to nine groups, against an aim of 2.2 ns that release 1.4 already missed by 46 ps.
     - minor
     - Every copy of release 1.4's rule stays, and none is removed for power. The SRAM branches balance their ungated pins to the gated registers with delay cells, and the trim on extracted wires takes each SRAM branch as one group. The expected insertion delay with the new gate level is derived in the specification (Power recovery, Clock tree).
     - the own clock check on the final layout at both corners (run r25)
     - fixed; the 2.2 ns aim stays missed (run r25)
   * - V1
     - New loads land on nets already at the kit's fanout limit of 8, which sign-off applies to every net: the ``irq_enable`` gate's clock net carries exactly its eight registers, ``write_data[8]`` reaches 49 D pins through nets that repair split into eights, and the reset and scan-enable leaves carry 8, while a metal change cannot add a buffer.
     - serious
     - Every new load joins a net of its signal with room, measured on that exact net by ``scripts/eco_change.py``, which fails on a net over 8. The enable bit runs on a free-running ``fab_clk`` leaf with a spare ``mux2`` as its load enable, selected by the gate's existing enable net. The spare flip-flops' reset and scan enable join nets above the full leaves.
     - sign-off's electrical check on C1 and the change report's table of each new load and its net's fanout (run r28)
     - fixed
   * - V2
     - The read bit's cost rests on a distance that the plan did not check: 0.4 ns at 59 to 72 um and 0.94 ns at 150 um in release 1.3, while revision C's ``hrdata`` cones are spread and its worst end stands at +0.785 ns.
     - serious
     - A trial on release 1.5's layout before the change was taken: distances and slack of each changed end, a go figure of +0.2 ns. The ``hrdata`` cluster stands 96 to 120 um from the registers. The first form of ``hrdata[8]`` (at the cone's depth) gave +0.137 ns and was dropped; the term after the old gate, with the cluster's ``buf_8`` on the return wire, gave +0.625 ns.
     - the trial's run record r28; sign-off timing on C1 (run r29)
     - fixed
   * - V3
     - CI goes over 20 minutes with a fifth copy's full function step, while leaving it out means the C1 bench never runs on a landing.
     - serious
     - C1's function step replaces the power copy's, whose RTL it contains; the power copy's bench-section comparison and netlist proof stay, and its function runs at revision C's sign-off.
     - the CI time of the landing
     - fixed
   * - V4
     - Hold was planned on the new D paths alone, while the new scan hops and ``haddr`` into ``hrdata[0]`` are shorter and revision C's worst hold is already a scan hop at +0.052 ns, with no delay cell among the spares.
     - minor
     - Hold is timed on every changed pin in both modes at the fast corner with its 50 ps (``make revc1-change-timing``), and the chain neighbour shares the new flip-flops' clock leaf.
     - the change timing table (run r28); sign-off hold on C1 (run r29)
     - fixed
   * - V5
     - The hand-off named the wrong arcs (``hrdata`` and ``irq`` leave registers, so their arrivals stay and the AHB inputs' setup arcs tighten), and the own scan and floorplan checks reject any spare flip-flop on a chain.
     - minor
     - The integration notes name the input setup arcs with their values before and after. The floorplan, scan and spare checks take the used spare flip-flops from ``flow/rdm_revc1/spare_flops.txt`` and fail on one that is not listed.
     - the views' read-back; the own checks on C1 and their failing cases (run r29)
     - fixed
   * - W1
     - The decoder port's registers cannot all move to its window. The port samples ``dec_rd_addr`` at edge n and the launch registers load at the falling edge after it. With an input register at the window ahead of the request registers, an address driven at edge 0 is taken at 1 and 2, launched at 2.5, read at 3, captured in ``rdata`` at 4 and in the output register at 5, so the loader's fixed latency breaks. Without that stage the register at the window feeds the west column's launch registers and launch gates over about 2.5 mm in half a period, as in R51.
     - serious
     - The input registers stay the request registers in front of their banks, as in revisions A and B, whose decoder pin paths closed at 4.3 ns with +1.335 ns at worst (run r12). Only the 180 output registers move, fixed beside the window before global placement, so the long wire falls on the full-cycle path from the banks' ``rdata``. The trial placement records the input pin paths, the ``rdata`` to output register paths and the half-period paths into the launch registers and the launch gates (specification, Revision D, Decoder port and Trial placement).
     - the locked bench's decoder-port latency on revision D's netlists (sign-off's gate-level runs, run r32); the trial placement at global route (run r31): input pin paths +1.729 ns, ``rdata`` to output registers +4.800 ns, half-period paths +1.963 ns into the launch registers and +2.153 ns into the launch gates; sign-off timing (run r32): +0.842 ns of setup and +0.056 ns of hold, every port budget met
     - fixed (runs r31 and r32)
   * - W2
     - The earlier insertion aim of 2.2 ns breaks the drop-in. The port budgets count from the mean register arrival, which the top level balanced to revision B's (2.094 ns at the slow corner). Revision C's mean lies 0.325 ns below its latest, so a 2.2 ns tree has a mean near 1.875 ns. ``dec_rd_addr`` may then reach its pin up to 2.094 + 4.3 = 6.394 ns after the edge but is due by 1.875 + 4.3 = 6.175 ns, and every output launches about 0.2 ns earlier against neighbour hold paths that were repaired for revision B.
     - serious
     - Revision D's mean ``core_clk`` and ``fab_clk`` arrivals stay within 50 ps of revision B's (and revision A's) at each corner, the root padded where needed. The insertion delay aims at 2.45 ns (limit 2.7 ns) and the skew at 0.42 ns. The expected arrivals and the windows are derived in the specification (Revision D, Expected arrivals). The own clock check compares revision D's models with revision B's, and the integration notes state the match.
     - the own clock check on revision D at both corners and the views' read-back (run r32): mean ``core_clk`` arrival 2.110 / 1.328 / 0.895 ns and ``fab_clk`` 1.292 / 0.821 / 0.553 ns at the slow, typical and fast corners, within 28 ps of revision B's
     - fixed (run r32)
   * - W3
     - A go decision on estimates does not protect the limit. Revision C's first tree read 2.418 ns on the router's own extraction, while on the project's its regions stood up to 0.4 ns apart, and the trim took it to 2.797 ns (run r22).
     - minor
     - The first tree is judged routed, on the extraction that the trim uses, after the trim: latest arrival at most 2.45 ns, region means within 0.1 ns of each other, and the mean within 50 ps of revision B's. Otherwise the trunk is redesigned before the timing closure (specification, Revision D, The first tree).
     - the first tree's run record (run r31): the first tree read 2.663 ns latest, region means 0.232 ns apart and a mean 0.105 ns over revision B's, a no-go; the redesigned trunk read 2.408 ns, 0.056 ns apart and +0.022 ns, a go
     - fixed (run r31)
   * - W4
     - Shifting the SRAM array or swapping its bank columns cannot shorten the port's wires. Revision B's north pins fix the array: ``core_clk`` and ``core_rst_n`` stand 4.54 um from ``u_store1`` and ``u_store0`` in the 40 um gap between them, ``llr_tdata[0]`` 0.62 um beyond ``u_store2``'s halo and the first decoder pin 1.58 um beyond ``u_bank_q1``'s, so a 5 um shift puts a pin above an SRAM. Every decoder read takes a word from each stream, so a swap of columns never shortens the worst wire.
     - minor
     - The array stays at revision A's place, and the port closes by where its registers are placed (W1). The pin distances are given in the specification (Revision D, Floorplan).
     - the own floorplan check with revision B's windows on revision D's placed layout (run r31) and final layout (run r32)
     - fixed (runs r31 and r32)
   * - X1
     - Revision B's budget file has never bound the decoder port. Sign-off merges every included limits file ahead of the other included files, so the block's 3.5 ns ``dec_*`` entry binds and ``rdm_revb.budgets.toml`` never does. A grade mode that drops ``DEC_PORT_NS`` falls back to 3.5 ns and still passes, giving the input pin paths 8.138 - 3.5 - 0.26 = 4.378 ns inside the block instead of 3.578 ns.
     - serious
     - The decoder port's 4.3 ns entry is in the grade's locked limits and in revision D's, and both configurations list their locked limits ahead of the block's. Each carries a planted fault that gives the decoder inputs 4.0 ns outside the block and must fail sign-off's input delay check, which it would pass under the 3.5 ns entry. Revision B's configuration keeps the gap, which the release history lists; its budget file's comment now says so.
     - the fault seen to fail the input delay check with "max at least 4.3" on the grade's configuration (run r34); the faults check of both configurations at sign-off (run r35)
     - fixed (runs r34 and r35); revision B's gap listed
   * - X2
     - A locked limits file not named after its configuration is not required: with the draft name, a grade configuration that left it out would sign off at 115 MHz with no period goal and no power or area bar, and the lock would stay green.
     - serious
     - The grade's limits are locked as ``signoff/rdm_revd_fast.limits.toml``, and the grade's configuration is ``signoff/rdm_revd_fast.toml``, which includes it first.
     - sign-off's lock check on the grade's configuration (runs r34 and r35)
     - fixed (run r35)
   * - X3
     - No hash held revision D's layout, while D's flow reads the constraints that the grade edits, so after the edit ``make signoff`` would rebuild D and compare it with nothing.
     - serious
     - Release 1.7's final DEF of D rebuilt on a clean checkout and its hash committed before any constraint edit, held by ``make check-chain-starts`` and seen to fail once on a moved component.
     - run r33 (sha256 9adea958..., the check seen to fail); D rebuilt with the changed constraints to the same hash (run r34) and in ``make signoff`` (run r35)
     - fixed (runs r33 to r35)
   * - X4
     - Later changes judged at 115 MHz break the grade: a later fix closed at +0.3 ns at 115 MHz reads -0.257 ns at 122.88 MHz, and a path at the +0.6 ns aim keeps +0.043 ns.
     - serious
     - From release 1.8 every trial, go or no-go figure and setup aim on a ``core_clk`` path is taken at 8.138 ns. The grade's timing record gives each class's slack at the grade against the aim (specification, Revision D at 122.88 MHz, Margin for later changes).
     - the class table of ``make revd-grade-timing`` (run r34): at the grade the SRAM reads +0.285 ns (sign-off's margin), the rest of ``core_clk`` +0.351 ns (under the aim, listed), every other class over +0.6 ns
     - fixed (run r34); the rest of ``core_clk`` under the aim listed
   * - X5
     - The reset ports' budget was half a period: 4.35 ns published, 4.069 ns at the grade, so a top that releases the reset 4.3 ns after the edge would exceed the one-period bound.
     - minor
     - The core reset's input delay is a time, 4.3475 ns (published as 4.35 ns), at both grades; its one-period bound follows the core period.
     - sign-off timing of the grade (recovery +1.724 ns at the slow corner, run r34; run r35); the integration notes, Running revision D at 122.88 MHz
     - fixed (runs r34 and r35)
   * - X6
     - 15 x 7.68 MHz is 115.2 MHz, not 115 MHz, so the plan's reason for 115 MHz was wrong by 14 ps of period.
     - minor
     - The sentence was taken out of the plan; the first grade stays the specification's 115 MHz.
     - none needed
     - fixed in the plan
   * - X7
     - The power bar scaled power that does not speed up: 0.6 x 34.03 x 122.88 / 115 = 21.8 mW scales revision B's 2.52 mW AHB slave and configuration on ``fab_clk`` as well.
     - minor
     - The locked bar is 21.7 mW: 40% under revision B's 34.03 mW with only its ``core_clk`` share scaled (36.19 mW).
     - sign-off's power goal on the grade's configuration (20.14 mW in run r34; run r35)
     - fixed (run r35)
   * - Y1
     - Two users, 14,400 data LLRs, full ACK and RI vectors, symbols back to back, ``uci_tready`` high: 64QAM on 12 PRBs (K = 432, rv 3, Q'_ACK 576, Q'_RI 96) and 16QAM on 12 PRBs (K = 168, rv 1, Q'_ACK 576, Q'_RI 576) took 2,708 cycles in release 1.9's revision D (C1: 3,912); with 16 and 8 PRBs, 2,756. The ACK/RI pass got at most one read per data row while a data read was outstanding, and here it has 456 rows against 288 data reads, and the data pass began only at the last beat.
     - serious
     - Release 1.10: the data pass starts at the end of symbol 10 and reads each row once its slot 11 is stored, and the next read of a 64QAM or QPSK row waits for the row buffer's third window, so that ACK/RI reads use the port meanwhile (specification, Release 1.10). 2,191 and 2,314 cycles. Release 1.9's tries are in run r36, release 1.10's in run r38.
     - ``test=workload``: both subframes held to 2,600 cycles; ``make test-revd-bench-release19`` shows them failing on release 1.9's RTL
     - fixed in release 1.10
   * - Y2
     - Eight users of small blocks with 14,400 data LLRs and no ACK/RI (three QPSK users of K = 40 on 2 PRBs, 16QAM K = 168 on 2, 2 and 3 PRBs, 64QAM K = 432 on 5 and 5 PRBs) took 3,187 cycles, and three users (64QAM K = 432 on 12 PRBs, 16QAM K = 168 on 5, QPSK K = 40 on 4) 2,965, with the symbols back to back or a period apart, in release 1.9's revision D as in revisions A to C1. Bit collection's repetition passes set the time, not the row reader.
     - serious against the 2,600-cycle bound
     - Release 1.10's earlier data pass takes the collection of the users whose blocks of symbol 11 are stored into the time that the rest of the symbol arrives: 2,560 and 2,246 cycles with either spacing. The repetition passes still cost a bank read and write for each column touch (specification, Known limits), so with each symbol's blocks in descending user order the eight-user subframe takes 3,162 cycles, a listed miss. Mending that needs the columns of a small block combined before the banks (Z2).
     - ``test=workload``: the four subframes held to 2,600 cycles, and the descending order held to one symbol period in the run and to 2,600 by sign-off's goal on ``collect_cycles``, which fails on it (``tb/pending``)
     - fixed in release 1.10 for blocks in user order; open for other orders
   * - Y3
     - The plan's cost of the ACK/RI pass to the data pass, at most one cycle per 16QAM row, leaves out rows that carry RI: a 16QAM row with four RI columns keeps 32 LLRs and drains in four cycles, so the pair costs it three cycles, and a 64QAM row with RI one.
     - minor
     - The specification gives the cost as seven cycles less the row's own time, at most five, for each row that carries an ACK/RI read.
     - Y1's cases
     - fixed in the plan
   * - Y4
     - The first-cycle test let reads take wait states, which the interface never allows, released the fabric reset only 0.5 ns after the edge, and covered a fabric reset alone with the bus idle.
     - minor
     - Reads in the first cycles must complete with no wait state; releases late in the 5.0 ns window and both resets released together at offsets around each other, with a commit at the first or second edge, are added to the resets run.
     - ``test=resets``
     - fixed
   * - Y5
     - With ``fab_rst_n`` released asynchronously, which revision D forbids, the fabric's synchronizer of the core reset can miss the first edge while ``write_pending`` catches it, and a commit written at that edge while the core is in reset ends as discarded (``RESULT`` = 3) instead of waiting.
     - minor
     - None: the interface requires the release on a ``fab_clk`` edge within 5.0 ns, and the constraints time it so. With the bus idle an asynchronous release is harmless.
     - by simulation with a delayed synchronizer release; no test in the bench
     - open, outside the stated requirement
   * - Z1
     - The interface lets a symbol's blocks come in any order. With each symbol's blocks in descending user order the eight-user small-block subframe of Y2 takes 3,162 cycles: the frontier of symbol 11 stops at the first block out of order, and the data pass takes the users in user order, so it gains 25 cycles on release 1.9.
     - serious against the 2,600-cycle bound
     - Release 1.11 takes the users in the order their blocks of symbol 11 are stored, with each user's bank base from a sizing of every block at the subframe's first user, and combines the repeated blocks (Z2): 1,908 cycles in descending order (run r41).
     - ``test=workload``: user, descending and shuffled order, held to 2,600 cycles
     - fixed
   * - Z2
     - Legal mixes with more QPSK users of K = 40 still miss the bound in user order: four users of K = 40 on 3 PRBs (rv 1, 2, 3, 1), 16QAM K = 168 on 1 and 64QAM K = 432 on 12 take 3,428 cycles, 4,020 in descending order (release 1.9: 4,057), with the symbols back to back or a period apart. About 26 passes of K = 40 at over 80 cycles each outlast the 600 cycles of symbol 11.
     - serious against the 2,600-cycle bound
     - Release 1.11 combines a user's only block that repeats its buffer often enough in a scratch region of stream 0 and reads the sums back for a single pass; release 1.12 extends it to blocks of up to four rows from two passes (AA2). 1,959 cycles in user order and 1,887 in descending order (run r41).
     - ``test=workload``: both orders and both spacings, held to 2,600 cycles
     - fixed
   * - Z3
     - ``input_stored`` needs its wait for the input's pipeline, and no run showed it: the input's check stage marks the subframe complete a cycle before the last beat's write reaches the store, where a row read in that cycle would win over the write. With the wait taken out every run passed; a 64QAM user of 2 PRBs with a gap of up to 40 cycles before every beat gave bank mismatches.
     - minor (a missing test)
     - The workload run sends that subframe; it passes on revision D and fails with bank mismatches when ``input_stored`` is taken from the check stage alone.
     - ``test=workload``
     - fixed
   * - Z4
     - The rule that holds a long row's next data read to its third window changes no data, so a run that met the bound without it could not fail on its loss: without it the two-user ACK/RI subframes take 2,467 and 2,546 cycles.
     - minor (a missing test)
     - The workload run holds those two subframes to 2,400 cycles (2,191 and 2,314 with the rule).
     - ``test=workload``
     - fixed
   * - Z5
     - A beat of symbol 11 after a subframe is complete raises ``FORMAT``, yet the subframe is still collected, in every revision. The reading took this against "it is never collected", but that sentence is about failed subframes, and a further block of symbol 11 is none of the interface's failures, so the case had no stated outcome.
     - none (not a fault)
     - None in the RTL, since nothing is lost and software learns of the stray input. The interface's LLR input now states that such beats have no effect and set ``FORMAT``, not ``DROP``, and that the complete subframe is still collected.
     - the reviewers' own run; no run of the project's testbench sends it
     - closed, stated in the interface
   * - AA1
     - An abandonment between the two six-LLR groups of a combined block's scratch word left the crossbar's ``rb_half`` set, so the next combined block's read-back sent only half of its first word and that subframe, legal and on time, was never collected (QPSK K = 40 on 3 PRBs, rv 1 to 3, the next subframe's first beat in the read-back).
     - serious (a legal subframe lost)
     - Release 1.12 clears ``rb_half`` and ``rb_first`` with the rest of the read-back's state on abandonment. On release 1.11 the sweep loses 34 subframes, on release 1.12 none.
     - ``test=errors``: the next first beat at every cycle over the read-back, one user, and every third cycle beside a 16QAM user; ``make test-revd-bench-release111``
     - fixed
   * - AA2
     - Blocks repeated two to four times were not combined: eight users (64QAM K = 432 on 6 and 6 PRBs, QPSK K = 48 on 2 PRBs four times, QPSK K = 96 on 4, 16QAM K = 168 on 1) took 2,735 to 2,844 cycles in user, descending and shuffled order.
     - serious against the 2,600-cycle bound
     - Release 1.12 combines blocks of at most four rows from two passes, skips the divider for a user's only block and reads the next user's rows during the last 64 sums of a read-back: 2,020 to 2,077 cycles (run r41).
     - ``test=workload``: three orders, both spacings; ``make test-revd-bench-release111``
     - fixed
   * - AA3
     - With the faster setup of AA2 a user's setup could load a new word count while the crossbar still wrote zeros behind a read-back's last reads, and the read-back never ended (seen as a hang of the workload run's subframe 14 on a copy). Release 1.11's slower setup left a margin of about 20 cycles that no run was shown to break.
     - serious (a hang), in the mend's first form
     - A user's setup now waits until the read-back is done.
     - ``test=workload`` (hangs without the wait)
     - fixed
   * - AA4
     - Two large single-block users can fill stream 0: 64QAM K = 6,016 on 8 and on 5 PRBs beside QPSK K = 40 on 5 and 6 PRBs (1,020 words a stream). The scratch region of a K = 40 block needs 11 more words than are left, so those blocks keep their column passes: 2,753, 2,883 and 2,790 cycles in user, descending and shuffled order. With K = 5,760 the region fits and the subframe takes 1,316 to 1,377. The transport block sizes (5,992 bits at I_TBS 26 on 8 PRBs, 16 bits at I_TBS 0) are those of the table in TS 36.213, 7.1.7.2.1.
     - serious against the 2,600-cycle bound
     - No region of the banks is always free, but one can be kept free. Release 1.14 names, in streams of more than 872 words, each block of at most four rows repeated eight times or more that finds no room at the top, keeps 32 words of a run that holds no named user for their regions, and holds back the users that start there until the named users are read. The three orders take 1,678, 1,410 and 1,345 cycles, and the same users on users 0, 5, 6 and 7 in a fixed order of blocks 1,414 (2,917 on release 1.13).
     - ``test=workload`` subframes 30 to 32 and 36, held to 2,600 cycles; ``make test-revd-bench-release113`` (2,726, 2,885, 2,785 and 2,917 on release 1.13)
     - fixed
   * - AA5
     - A block of more than four rows is combined from four passes at any length, and its read-back of 3 (K + 4) sums at six a cycle follows the data pass. With a full ACK vector the data pass is slow, so the read-back adds to it: one 16QAM user on 25 PRBs with K = 1,024 (rv 1 to 3) and Q'_ACK of 1,200 takes 2,671 to 2,675 cycles, and with K = 1,184, 2,807. With combining forced off in the reviewers' copy the same subframes take 1,844 and 1,867 cycles. Without the ACK vector the column passes are faster as well (1,225 against 1,834 cycles at K = 1,024).
     - serious against the 2,600-cycle bound
     - Release 1.13 keeps the column passes for a block of 20 rows or more (K of 608 and more), whose passes the lanes bind, with or without ACK/RI vectors: 1,844 and 1,846 cycles. Release 1.12's cycles for K of 168 to 592 with a full ACK vector are 1,985 to 2,330.
     - ``test=workload`` subframes 33 and 34: K = 1,024 at rv 1 and K = 1,184 at rv 2 held to 2,600 cycles (2,671 and 2,808 on release 1.12); ``make test-revd-bench-release112``
     - fixed
   * - AA6
     - The workload run sends no subframe whose scratch region does not fit and no long combined block beside a full ACK vector, so it cannot fail on AA4 or AA5, and its largest figure of 2,322 cycles does not stand for every legal subframe.
     - minor (a missing test)
     - The workload run sends both kinds as its subframes 30 to 34, held to 2,600 cycles. The run fails on release 1.12's RTL and, for AA4, on release 1.13's.
     - ``test=workload``; ``make test-revd-bench-release112``
     - fixed
   * - AA7
     - The workload run's 16QAM subframe of K = 168 on 25 PRBs with a full ACK vector takes 1,991 cycles on revision D against 1,547 in release 1.10, within the bound. The rise comes from release 1.11's rule that data reads give way to ACK/RI reads (2,011 with combining forced off), not from combining.
     - minor
     - None; the subframe keeps 609 cycles of margin.
     - ``test=workload``
     - noted
   * - AA8
     - The first form of release 1.13's mend combined a block of more than four rows only for a user without ACK or RI vectors. One 16QAM user on 25 PRBs with K = 200 (seven rows, 23.5 passes), rv 1 and the two ACK symbols of one ACK bit then kept its column passes and took 2,610 cycles, against 1,194 combined; Q'_ACK of 1 to 48, or a small RI vector, gave the same. Sweeps of every legal K from 168 to 1,184 on that user showed the cost set by length: combining gains up to K = 592 and loses from K = 608, with or without ACK/RI.
     - serious against the 2,600-cycle bound, in the mend's first form
     - The rule keys on length: a block of 20 rows or more keeps its column passes. K = 200 with the two ACK symbols takes 1,194 cycles, as in release 1.12.
     - ``test=workload`` subframe 35, held to 2,600 cycles
     - fixed
   * - AA9
     - The first form of release 1.14's mend named every combining block in streams of more than 872 words, and the row reader took the named users first and waited for them. Full subframes whose region would have fitted at the top lost the reading of the large users during symbol 11: 16QAM C = 2, K = 5,184 on 20 PRBs with Q'_ACK and Q'_RI of 960 beside 16QAM K = 168 on 5 PRBs took 2,621 cycles against 2,230 on release 1.13. The transport block (10,296 bits) is that of I_TBS 19 on 24 PRBs.
     - serious against the 2,600-cycle bound, in the mend's first form
     - Only blocks that find no room at the top are named (2,228 cycles).
     - ``test=workload`` subframe 37, held to 2,600 cycles
     - fixed
   * - AA10
     - The second form still waited for the named users. Where a named block came last in symbol 11 the large users were read after the last beat: 16QAM K = 2,880 on 5 PRBs, 64QAM K = 5,760 on 10 and K = 3,008 on 4 with ACK and RI vectors, beside 16QAM K = 232 on 5 PRBs on user 7 (exactly 14,400 data LLRs, 1,002 words), took 2,648 cycles in user order against 1,942 on release 1.13. Naming blocks of eight to 17 rows at four to six passes cost up to 876 cycles more than their column passes in the sweeps.
     - serious against the 2,600-cycle bound, in the mend's second form
     - The reader no longer waits for named users. It holds back only the users that start in the 32 words kept for the named regions, and only blocks of at most four rows are named (see AA11 for the passes). The subframe takes 1,956 cycles, and the sweeps' sets of exactly 14,400 data LLRs stay within 2,253 and 2,075 cycles (2,284 and 2,071 on release 1.13).
     - ``test=workload`` subframe 38, held to 2,600 cycles; the sweeps in run r43
     - fixed
   * - AA11
     - The third form named blocks of at most four rows from four passes on. A large user that starts in the kept words with full ACK and RI vectors then waited for a named block of about five passes that came last in each symbol: 64QAM C = 2, K = 5,952 on 20 PRBs (11,832 bits at I_TBS 26 on 16 PRBs) with Q'_ACK 960 and Q'_RI 672, beside QPSK K = 128 on 1 PRB and the named QPSK K = 56 on 3 PRBs, took 2,626 cycles against 2,158 on release 1.13 (exactly 14,400 data LLRs, 1,018 words); 14 of the review's 364 grid cases of that shape took 2,602 to 2,626.
     - serious against the 2,600-cycle bound, in the mend's third form
     - Only blocks repeated eight times or more are named, which gain more than holding a user back costs; the others keep their column passes as in release 1.13. The 14 cases take at most 2,305 cycles.
     - the review's grid cases, run r43
     - fixed
