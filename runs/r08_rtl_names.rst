r08: reads past array ends and register names through synthesis
================================================================

Two loose ends of revision A are closed here. The reference that the equivalence checker reads
for the synthesized netlist carried x wherever the RTL could read past the end of an array, so
the proof took any x as don't-care. Sign-off's rtl check also needed an exception for all of bit
collection, because synthesis and sign-off's RTL reader named some of its registers differently.
Nothing in that block is retimed.

Reads past an end
-----------------

The reference named seven signals as x and warned of ten reads that could pass the end of their
array. The stream writer indexed its five-entry queue with 3-bit pointers (``entry_bank``,
``entry_repeat``, ``entry_address``, ``entry_data``, ``entry_mask``), and the row reader picked a
pair from ``symbol_llr`` and a column from ``ack_column`` and ``ri_column`` with selects that
reach beyond them. The store's word rotation (rotation plus offset, modulo 3) and the ACK/RI
FIFO's 4-bit read pointer into fifteen entries were flagged as well. None of these reads happens
in operation, because the pointers wrap before the end and pair 3 and QAM64 windows 6 and 7 never
occur.

We sized each array to the full range of its index and tied the extra entries to zero, wrote the
pair select as a 4 by 4 table over a zero-padded vector, and wrote the rotation as a case over
the three word orders. Every reachable read returns what it returned before. The equivalence job
now runs with x of the reference free, so that an x which reaches a register or an output fails
the proof. Two general x findings are left (x constants and index defaults of the reference's
selects), and since the proof passes with x free, none of them reaches a register or an output. One more finding was a function in bit collection that read ``take`` from
the module instead of an argument, which an event-driven simulator does not follow in a
continuous assignment. It is now an argument.

``make equiv-synth`` (the synthesized netlist against the RTL) and ``make equiv-layout`` (the
placed netlist against the synthesized one) both pass on the new RTL. The revision A RTL and
netlist, run again under the new job, gave no answer, which counts as a failure.

Register names in bit collection
--------------------------------

Without the ``[[retimed]]`` entry, the rtl check on the signed-off layout failed as follows.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 353 s
           fail registers: 20 of 10587 registers' next states differ from the RTL: u_bit_collect.l1_llr[1][0], ...
           note: 11 registers of the final netlist have no partner: u_bit_collect.l1_llr[0][5], ...

Synthesis joins rows of unpacked register arrays that only constant indexes reach, and how many
rows end up in one name differs between synthesis and the RTL reader. Bit collection's stage
registers (``l1_*``, ``l2_*`` and the channel tracks) are now packed arrays, which both name bit
by bit, and the entry is gone. On the layout of this RTL (``make gds``, then
``signoff run signoff/rdm.toml --only equiv,rtl,structure --out build/so_rtl``) all three checks
pass, and no compare point rests on random cycles any more.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  rtl          6 of 6 items passed, 86 s

The rtl check proved 10,448 of 10,448 registers' next states, clocks and resets, 244 of 244
outputs and 2,556 of 2,556 SRAM inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (r07)
     - this run
   * - x signals named by the equivalence reference
     - 7
     - 0
   * - reads past an end warned by the reference
     - 10
     - 0
   * - equivalence of the synthesized netlist, x of the RTL free
     - no answer
     - proved
   * - rtl check without ``[[retimed]]``
     - fail, 20 registers differ, 11 without partner
     - pass
   * - compare points resting on random cycles (rtl check)
     - 34 of 34,110, with the exception
     - 0
   * - synthesized standard cells (all instances)
     - 34,362 (34,371)
     - 34,347 (34,356)
   * - synthesized standard-cell area
     - 735,507 um2
     - 736,521 um2
   * - sign-off setup slack figure (worst of setup and recovery)
     - +0.909 ns
     - +0.011 ns (recovery, ``core_rst_n`` to the link reset synchronizer), setup +0.180 ns
   * - sign-off hold slack figure
     - +0.094 ns
     - +0.078 ns

What failed or was not run
--------------------------

``signoff run signoff/rdm.toml --only slack,electrical`` on the new layout passed slack (36 of 36)
but failed electrical on two items that the rebuilt layout brought in:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 108 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store0.u_mem/A_DOUT[13] 64.42 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_west/X 9 (at most 8)

``clkbuf_west`` drives the eight descrambler clock gates straight and one buffer of the tree, and
the SRAM output is 0.4 fF over its limit. Both come from the clock and repair stages of the flow
on the new netlist, and neither is fixed here. The setup figure fell from +0.909 to +0.011 ns on
the reset input path, which is also a layout effect and still meets. The layout of this RTL is therefore not signed
off. A whole sign-off run, with DRC, LVS, gate-level simulation, coverage and mutants, was not
run on it. The top-level bench (``--only design,bench``) passed 16 of 16, and the unit tests pass
but for the known miss of bit collection's K = 40 repetition case (11,460 cycles against 8,200),
which is the same before and after.
