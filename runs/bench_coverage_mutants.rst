Testbench coverage, mutants and scan shift
==========================================

The sign-off coverage and mutant checks were run on the RTL of 2026-12-25 (rtl/ at commit
22a54f6), with the testbench before and after the cases below. Every figure comes from
``signoff run --only coverage`` or ``--only mutants`` with the default draw.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines covered
     - 99.88 % (1,614 of 1,616)
     - 100 % (1,616 of 1,616)
   * - branches covered
     - 99.14 % (694 of 700)
     - 100 % (700 of 700)
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 16 of 20
     - 17 of 20
   * - twelve runs in Verilator
     - 7.4 s
     - 7.2 s

Coverage
--------

Six points were not reached: a write to an address outside both register groups, blocks of 4 and
8 interleaver rows (R mod 12 = 4 and 8 in the stream word count), an abandon while the banks are
clear and idle, the reset synchronizer's test-mode arm, and a segment-queue entry that is
clocked with nothing to load only when ``scan_en`` opens its gate. The runs now write and read
back 0x0FC, 0x11C, 0x200 and 0xFFC, collect blocks of K = 104 and K = 232, send a subframe whose
next first beat follows its last beat at once, and check test mode where the ports show it: a
register write and an LLR beat in the first cycles after a reset release take effect without the
synchronizers. No exclusion was needed.

Mutants
-------

The mutant baseline first failed because the decoder loader drove its inputs with nonblocking
assignments from a process waiting on the clock, which Verilator and the other simulators
ordered differently. With the loader's inputs moved 0.1 ns after the edge, the bench as it was
caught 26 of 30 and 16 of 20. Mutant 104, an SRAM left enabled in test mode, is now caught: a
beat of symbol 5 is taken in test mode, and its four store words must keep the previous
subframe's LLRs. The seven survivors left change no port under the interface's inputs, as far
as we can see:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no test sees it
   * - 4
     - ``u_link_reset_fab`` takes the port reset in operation and the synchronizer in test mode
     - Only the release of the fabric's handshake ends moves, by two fabric edges. The register
       file and the core's handshake end are released no earlier, and a commit starts only after
       the core reset has reached the fabric, so nothing is in flight then. A status request
       waiting at that moment is taken two edges later, with the same bits.
   * - 21
     - ``piece_repeat`` of the systematic channel takes the current segment's repeat flag
     - It differs only where a group takes no systematic lane from its current segment and some
       from a next segment that has begun the repetition pass while the current one has not.
       That pass begins at the column of k0, so this needs all-filler systematic columns just
       before it. The rate-matching run now has such a block (K = 40, 32 filler bits, rv 0), and
       1,152 variants of that user (K 40 to 232, rv 0 to 3, 0 to 39 filler bits, 1 to 4 PRBs,
       QPSK and 16QAM) run against this mutant caught none.
   * - 29
     - ``ack_room[3]`` set by an abandon
     - ``ack_room`` is loaded at the first row of every user before any row uses it, and the
       abandon empties the row buffer.
   * - 30
     - ``walk_steps`` not reset
     - It is loaded with zero at every block start and counts only while the walker runs, which
       the reset stops.
   * - 90
     - first stage of the commit request synchronizer not reset
     - ``cfg_req`` is cleared by the same reset and stays low through it, so with the clock
       running for the minimum reset of 50 ns the stage is zero within one cycle.
   * - 93
     - ``commit_move`` when the state is not ``ANSWER``
     - The set moves one core cycle later and then every cycle while idle, but always the same
       holding set: it loads only while a request is seen, and a reset of either domain clears
       ``cfg_accept``. The move still falls among the few cycles before ``COMMIT`` reads 0, where
       the interface leaves open which subframe uses the set.
   * - 95
     - ``meta_symbols`` not held by an abandon or the end of the ACK/RI pass
     - Only a launch in that cycle changes it. A capture reads it only while the ACK/RI pass
       runs, which the abandon stops, the next pass loads it at its first launch, and no launch
       comes with the end of a pass.

Scan shift
----------

``make check-scan`` on the placed netlist of the 4,294 x 1,074 um outline found eight whole
chains holding all 10,448 registers, and shifted a pattern through each at 25 MHz in test mode:

.. code-block:: text

   chain 0: pass, 256 bits through 1377 registers     (core_clk)
   chain 1: pass, 256 bits through 1377 registers     (core_clk)
   chain 2: pass, 256 bits through 1377 registers     (core_clk, falling-edge head)
   chain 3: pass, 256 bits through 1377 registers     (core_clk, falling-edge head)
   chain 4: pass, 256 bits through 1377 registers     (core_clk, falling-edge head)
   chain 5: pass, 256 bits through 1377 registers     (core_clk, falling-edge head)
   chain 6: pass, 262 bits through 1371 registers     (core_clk)
   chain 7: pass, 818 bits through 815 registers      (fab_clk)
   SCAN PASS

No SRAM was enabled during the shift. The routed netlist of the same outline also passed.
``make test-scan-check`` rejects a copy with one scan input cut (the trace names the register
and the shift finds no delayed copy) and a copy with one register cut off from ``scan_en``,
which only the shift finds. The cells are simulated with models built from the Liberty
functions, with no delays, so the check covers connectivity and clock polarity, not shift
timing, which the shift mode's timing sign-off covers.

With the new cases the twelve runs also passed in the event-driven simulator, from three random
start states in both simulators, and on the synthesized and routed netlists (the sign-off's
gatesim, 24 of 24), and the four-state check passed.

At the second RTL freeze (run r13) the draw caught 27 of 30 and 17 of 20. The survivors are
mutants 4, 29, 30, 90, 93 and 95, with the changes and reasons above. Number 21 is now another
change (a bit of ``u_ctrl.uci_state`` after ``sym10_done``), which sign-off's draw marks as
equivalent. The line of mutant 95 moved with the row reader's in-range column masks, and its
logic is unchanged.
