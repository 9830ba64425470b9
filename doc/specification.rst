==================================
Crossfield-RDM specification
==================================

Crossfield-RDM is the PUSCH descrambler, channel deinterleaver and rate dematcher of a
5 MHz LTE small-cell receiver. It takes the post-IDFT LLRs of one uplink subframe (25 PRBs,
normal cyclic prefix, up to eight users) and hands the turbo decoder three stream memories
per subframe: systematic, parity 1 and parity 2. On the way it descrambles
(3GPP TS 36.211, 5.3.1 and 7.2), undoes the channel interleaver and pulls out the coded ACK
and RI vectors (3GPP TS 36.212, 5.2.2.8 and 5.2.2.6), and undoes rate matching
(3GPP TS 36.212, 5.1.4.1). The interface document gives every port, register and format.
This document describes how the block does it.

The block is one flat hard macro, ``rdm``, in IHP SG13G2 with nine 512x64 single-port SRAMs
and about 44,000 standard cells as placed (the plan estimated 31,000), closed at 115 MHz.

Data flow
=========

.. code-block:: text

   llr_*  -> rdm_llr_in -> rdm_descrambler -> rdm_store (u_store0..2)
                                                   |
                               rdm_row_reader <----+
                                |            |
                    rdm_uci_out <            > rdm_bit_collect -> rdm_lane_xbar -> banks
                        |                                                          |
                     uci_*                                         rdm_dec_port <--+-> dec_*
   h*, irq <-> rdm_ahb_regs <-> rdm_cfg_sync <-> rdm_ctrl (core sequencing, active set)

A beat of four LLRs is descrambled and written into one slot of four consecutive store words.
The store holds each user's channel-interleaver matrix, one word per matrix row and bit, with
slot j for data symbol j. When symbol 10 is in, the row reader sends the ACK and RI vectors
to the output FIFO. When symbol 11 is in (in revision D, as each row's symbol 11 is in), the
row reader reads the matrix row by row and sends the data LLRs, ``LANES`` per cycle, to bit
collection. Bit collection walks each code
block's circular buffer from k_0, skips nulls and finds for every LLR its stream, word and slot.
The lane crossbar assembles each stream's current word in registers and writes it into the
banks with a bit mask, adding to what is there on a repetition pass.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - top
     - ``rdm``
     - parameter ``LANES`` (8, accepted 6 to 12), wiring, SRAM instances
   * - LLR input
     - ``rdm_llr_in``
     - AXI4-Stream slave, tag and length checks, subframe start, per-user position counters
   * - descrambler
     - ``rdm_descrambler``
     - one Gold generator state per user, four bits a cycle, ACK/RI placeholders
   * - deinterleave store
     - ``rdm_store``
     - write and read addressing and arbitration of ``u_store0`` to ``u_store2``
   * - row reader
     - ``rdm_row_reader``
     - ACK/RI pass, data pass, ACK erasure, RI removal, gearbox to ``LANES``
   * - ACK/RI output
     - ``rdm_uci_out``
     - 16-beat FIFO, packing to four LLRs a beat, abort beat
   * - bit collection
     - ``rdm_bit_collect``
     - code block parameters, circular-buffer walk, null skip, stream and offset of each lane
   * - lane crossbar
     - ``rdm_lane_xbar``
     - word assembly per stream, masked writes, read-modify-write on repetition, bank clear, bank ownership
   * - decoder port
     - ``rdm_dec_port``
     - fixed-latency read of the three streams
   * - AHB-Lite slave
     - ``rdm_ahb_regs``
     - register file, commit and status handshake ends, interrupt (fabric domain)
   * - configuration crossing
     - ``rdm_cfg_sync``
     - core ends of the commit and status handshakes
   * - control
     - ``rdm_ctrl``
     - commit check, pending and active sets, subframe sequencing, status events
   * - wrappers
     - ``rdm_sram_512x64``, ``rdm_clock_gate``, ``rdm_sync``, ``rdm_reset_sync``
     - SRAM with falling-edge input registers, clock gate cell, two-register synchronizer, reset synchronizer

Memories
========

All nine SRAMs are RM_IHPSG13_1P_512x64_c2_bm_bist behind ``rdm_sram_512x64``. A word carries
twelve 5-bit LLRs in bits 59:0, and the bit mask writes single slots. Bits 63:60 of data and
mask, the BIST pins and A_DLY (to 1) are tied.

The wrapper takes a request (``req``, ``we``, ``addr``, ``wdata``, ``wmask``) that logic on the
rising edge sets up in cycle n, launches it from falling-edge registers at n + 1/2 into the SRAM,
which acts at edge n + 1, and captures A_DOUT at edge n + 2 in a register beside the pins.
``rdata`` is therefore valid after edge n + 2 and holds until the next read. We launch from the
falling edge because the SRAM inputs need up to 1.38 ns of hold at the slow corner, and half a
period of margin avoids thousands of delay cells. With ``test_mode`` high the wrapper never
enables the SRAM.

Store
-----

Word w of the store is in SRAM w mod 3 at address floor(w/3). User u's matrix takes words
``store_base[u]`` to ``store_base[u]`` + 12 ``nprb`` Qm - 1, where the bases are the running sum
over the enabled users in order. The LLR at position p (0 to M_sc Qm - 1) of a user's block in
symbol j goes to word ``store_base`` + p, slot j, because row r, bit b is word r Qm + b. A beat
therefore writes slot j of four consecutive words, which fall in three SRAMs, so one SRAM takes
two words and the beat takes two cycles.

Banks
-----

Stream word a (0 to 1,023) lies in bank ``a[9] ^ a[8] ^ ... ^ a[0]`` of its stream at SRAM
address ``a[9:1]``. Banks 0 are ``u_bank_s0``, ``u_bank_p0`` and ``u_bank_q0``, banks 1 the others.
Words a and a ^ 1 always lie in different banks at one address. The parity select spreads the
column starts of short code blocks over both banks. With a plain even and odd split, K = 168
(R = 6) puts the first eight permuted columns of a pass all in bank 0.

Internal interfaces
===================

Signals between the units are named as below. All are in the core domain unless marked.
``cfg_*`` arrays come from the active set in ``rdm_ctrl`` and are stable while a subframe is
in progress: they change only at a subframe's first beat.

Active set (``rdm_ctrl`` to every core unit)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_valid``
     - 1
     - an active set exists
   * - ``cfg_cell_id``, ``cfg_subframe``
     - 9, 4
     - as the registers
   * - ``cfg_en[u]``
     - 8 x 1
     - user enabled
   * - ``cfg_qm[u]``
     - 8 x 3
     - 2, 4 or 6
   * - ``cfg_nprb[u]``
     - 8 x 5
     - 1 to 25
   * - ``cfg_rv[u]``, ``cfg_rnti[u]``
     - 8 x 2, 8 x 16
     - as the registers
   * - ``cfg_q_ack[u]``, ``cfg_ack_kind[u]``, ``cfg_q_ri[u]``, ``cfg_ri_kind[u]``
     - 8 x (11, 2, 11, 2)
     - as the registers
   * - ``cfg_k_plus[u]``, ``cfg_k_minus[u]``, ``cfg_c[u]``, ``cfg_c_minus[u]``, ``cfg_f[u]``
     - 8 x (13, 13, 3, 3, 6)
     - as the registers
   * - ``cfg_store_base[u]``
     - 8 x 11
     - first store word of user u (0 for a disabled user)

Arrays are packed vectors, user u in bits ``[u*W +: W]``.

Subframe control
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``sf_start``
     - llr_in to ctrl, descrambler
     - pulse with the accepted first beat of a subframe; ``rdm_ctrl`` makes the pending set active in the same cycle (the set is visible on ``cfg_*`` from the next cycle), and the descrambler loads its generators from the new set
   * - ``sym10_done``
     - llr_in to ctrl
     - pulse: symbols 0 to 10 of every enabled user are in the store, with no format error
   * - ``input_done``
     - llr_in to ctrl
     - pulse: the subframe is complete, with no format error
   * - ``input_stored``
     - llr_in to ctrl, row_reader (revision D)
     - level: the subframe is complete and its last beat is in the store
   * - ``sym11_frontier[8:0]``
     - llr_in to row_reader (revision D)
     - every store word below four times this value holds its symbol 11 slot
   * - ``sf_failed``
     - llr_in to ctrl
     - pulse: the current subframe failed (``FORMAT``)
   * - ``ev_drop``
     - llr_in to ctrl
     - pulse: a beat was dropped (``DROP``)
   * - ``uci_start``, ``data_start``
     - ctrl to row_reader
     - pulses that start the ACK/RI pass and the data pass of the current subframe
   * - ``uci_pass_done``, ``data_pass_done``
     - row_reader to ctrl
     - pulses: every ACK/RI beat has been queued; every data group has been handed to bit collection
   * - ``abandon``
     - ctrl to row_reader, uci_out, bit_collect, lane_xbar
     - pulse: stop the current passes; uci_out closes an open vector; lane_xbar clears the banks if it owns them
   * - ``bank_free``
     - lane_xbar to ctrl
     - level: the banks are clear and belong to the block
   * - ``bank_wait_release``
     - lane_xbar to ctrl
     - level: the decoder holds the banks
   * - ``collect_done``
     - lane_xbar to ctrl
     - pulse: every LLR handed to bit collection since ``data_start`` is written into the banks
   * - ``publish``
     - ctrl to lane_xbar
     - pulse: hand the banks to the decoder (``dec_ready`` rises)

Sequencing in ``rdm_ctrl``: ``uci_start`` follows ``sym10_done``. ``data_start`` follows
``input_done`` once ``bank_free`` is high; in revision D it follows ``sym10_done`` once
``bank_free`` is high, and the row reader reads each row once ``sym11_frontier`` has passed its
words or ``input_stored`` is high (Release 1.10). If ``bank_wait_release`` is high at
``input_done``, ``LATE_RELEASE`` is raised. ``publish`` follows both ``uci_pass_done`` and
``collect_done``, with ``DONE``. An ``sf_start`` while the previous subframe's passes have not
both ended raises ``abandon`` in the same cycle, with ``OVERRUN`` if that subframe's input was
complete; if it was not, ``sf_failed`` comes from llr_in instead.

Store port (llr_in and row_reader to store)
-------------------------------------------

``rdm_store`` takes a write request ``wr_valid``, ``wr_ready``, ``wr_word[10:0]`` (first of four
consecutive words), ``wr_slot[3:0]``, ``wr_llr[19:0]`` (four LLRs, already descrambled), and a
read request ``rd_valid``, ``rd_ready``, ``rd_word[10:0]``, ``rd_count[2:0]`` (1 to 6 consecutive
words of one row). Read data returns as ``rd_data_valid``, ``rd_data[6*60-1:0]`` (word i of the
request in bits ``[i*60 +: 60]``), a fixed number of cycles later, with the row's words
together. A read wins over a write in the same cycle.

Data groups (row_reader to bit_collect)
---------------------------------------

``dp_valid``, ``dp_ready``, ``dp_llr[LANES*5-1:0]`` (lane 0 first in sequence), ``dp_count``
(1 to ``LANES`` valid lanes, from lane 0), ``dp_user[2:0]``, ``dp_last`` (last group of the user's
data sequence). A group never spans two users. Bit collection may hold ``dp_ready`` low for
groups that cross a code block or column boundary.

ACK/RI beats (row_reader to uci_out)
------------------------------------

``uq_valid``, ``uq_ready``, ``uq_llr[19:0]``, ``uq_user[2:0]``, ``uq_kind``, ``uq_last`` (the
vector's last beat, already padded). ``rdm_uci_out`` adds the abort beat itself on ``abandon``
when it has seen a vector's first beat and not its last.

Bank writes (bit_collect to lane_xbar)
--------------------------------------

Bit collection describes one column segment of the circular buffer per cycle. Each lane
carries ``wr_lane_valid``, its channel ``wr_lane_chan`` (systematic, or the interlaced parity
pair), ``wr_lane_piece`` (which of the words that the group touches), ``wr_lane_slot`` and
``wr_lane_llr``. Each of the up to four words of a group comes with ``wr_word`` and
``wr_repeat`` (visited before in this code block, so the crossbar reads before it writes), and
each channel with ``wr_close`` (its current word is complete). ``wr_parity``, ``wr_flush`` and
``wr_last`` mark the group, and ``wr_valid`` and ``wr_ready`` hand it over. A group that would
make one stream close more than one word in a cycle is split over two cycles, so each stream's
write queue has one write port. A word is read before it is written only on a repetition pass,
and its sum is written back three cycles later. Writes are slot-masked and the same slot comes
back only a whole pass later, so no queued write has to be forwarded to a later read.

Decoder port (lane_xbar and dec_port)
-------------------------------------

While the decoder holds the banks, ``rdm_dec_port`` drives the six bank SRAMs' requests; at
other times ``rdm_lane_xbar`` does. The select is ``dec_ready`` itself, registered, so the two
never drive one SRAM in the same cycle.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty (setup, hold)
     - logic
   * - core
     - ``core_clk``
     - 8.695 ns
     - 260 ps, 50 ps
     - everything but the AHB slave
   * - fabric
     - ``fab_clk``
     - 10.0 ns
     - 300 ps, 50 ps
     - AHB slave, register file, interrupt

In scan shift both run at 40 ns. The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (both 1). Capture runs at functional speed and is timed by ``func``.

Each domain's reset is asserted asynchronously and released through ``rdm_reset_sync``, but
for revision D's AHB slave, which takes ``fab_rst_n`` released on a ``fab_clk`` edge (Release
1.9, The first fabric cycles after a reset). Each reset is also synchronized into the other
domain, and the handshake ends on both sides are reset by either reset. ``test_mode`` bypasses the reset synchronizers, so the reset port drives
the registers directly in test.

The commit handshake has four phases. The fabric holds the registers unchanged and raises
``cfg_req``. The core synchronizes it, copies the registers into a holding set, checks them,
and raises ``cfg_ack`` with the result. The fabric records the result and drops ``cfg_req``, and
the core, seeing it low, moves the holding set into the pending set and drops ``cfg_ack``. The
pending set is therefore written only when the handshake has ended, so a fabric reset at any
point before that leaves it unchanged. The status handshake carries event bits the other way
in the same manner.

Throughput
==========

One subframe has twelve data symbols about 8,214 core cycles apart (1 ms / 14 symbols at
115 MHz). A beat writes four store words, two of which share an SRAM, so the input takes a
beat at most every two cycles, and a 1,200-LLR symbol (16QAM, 25 PRBs) enters in about 600
cycles. That leaves most of each symbol period for row reads of the store.

The ACK/RI pass starts once symbol 10 is stored, because the ACK and RI columns end at
column 10. It runs while symbol 11 arrives. Each row of a vector is one store read of Qm words,
and the pass sends the row a four-LLR beat a cycle from a second row buffer while the next
row's read is under way, so a full 16QAM pass of 2,400 beats takes about 3,000 cycles and a full
64QAM pass of 2,880 beats about 2,900. In revisions A to C1 data reads go first at the store,
so with the symbols back to back the data pass and the rest of the ACK/RI pass follow the last
beat one after the other. In revision D the ACK/RI pass reads during the data pass (Release 1.9,
ACK/RI reads during the data pass), and the data pass starts with symbol 11, reading each row
as its last column is stored (Release 1.10). At
``LANES`` = 8 the 14,400 data LLRs of a full 16QAM subframe take 1,800 cycles of streaming.
That leaves 800 cycles of the 2,600-cycle bound for the pipeline's start-up, code block and user
changes, column crossings in bit collection, and bank conflicts. The crossbar writes each word
once in the first pass over a code block's buffer, because the banks start cleared, and reads
before it writes only when the walk comes round again (repetition). The budget is counted in
SRAM accesses. In the workload there is no repetition, so each stream word costs one write,
about 450 writes per stream over two banks in 1,800 cycles.

The store must be free before the next subframe's first symbol, one symbol period after the
last. A subframe that has not been collected by then is abandoned. The figure
``collect_cycles`` of the testbench measures the cycles from the last beat to ``dec_ready``.

Timing budgets
==============

The SRAM read binds setup. Clock to A_DOUT is 6.42 to 6.73 ns at the slow corner, or 7.06 ns
with the 5% late derate. With 260 ps of uncertainty and the capture register's setup, that
leaves about 1.2 ns of the 8.695 ns period for wire and clock skew, so each SRAM output goes
into a register beside its pins with no logic in between.

The SRAM inputs bind hold, up to 1.38 ns at the slow corner and 0.64 ns at the fast one. The
wrapper launches them from falling-edge registers, which gives half a period (4.35 ns) of hold
margin. The logic in front of those registers has the first half period, about 3.8 ns after
uncertainty and register overheads, so SRAM requests come straight from registers.

At the ports each budget is counted from the mean clock arrival at the port registers. The LLR
inputs have 8.695 - 3.5 - 0.26 = 4.9 ns inside the block, ``llr_tready`` 4.5 ns, the ACK/RI
stream 4.5 ns each way, and the decoder port 4.9 ns each way (4.1 ns in revision B). That is
enough for about 3 mm of buffered Metal4 and Metal5. The AHB ports have 10 - 4.5 - 0.3 =
5.2 ns. No multicycle path is planned. The block is flat, so its sign-off timing is already flat timing
of the whole netlist, with no abstract between levels. The crossings between the clocks are bounded by
``set_max_delay`` of one destination period with the clock latency ignored, and their hold
checks are cut.

Floorplan
=========

The block is a strip at 4:1 between the demodulator to the north and the decoder to the south.
The plan sized it at about 4,000 x 1,000 um for 31,000 cells, an estimate made before scan,
the clock tree and repair; the final layout holds 43,533 standard cells (see Placed cells
below). The first routed layout held
1.036 mm2 of standard cells (after scan, clock tree, hold and repair buffers) beside the nine
SRAMs' 1.351 mm2 (9 x 784.48 x 191.34 um), which is 59.8% of that core. Utilization is counted as
standard cells and macros over the core, without filler and decap, so 52% needs
(1.036 + 1.351) / 0.52 = 4.59 mm2 of core. At 4:1 and whole rows and sites that gives the outline
below, which stays fixed from RTL freeze on.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core (8,946 sites of 0.48 um, 284 rows of 3.78 um)
     - 4,294.08
     - 1,073.52
     - 4,609,781
   * - die (10.08 um and 11.34 um margins)
     - 4,314.24
     - 1,096.20
     - 4,729,270

The routed layout of commit fde93af measured 51.9% on this core, the first signed-off layout (commit 3944f47) 51.7%, and the layout of the second freeze 51.4% (revision B 51.5%).

Placed cells
------------

The final layouts of release 1.1 (run r16) and of release 1.2's revision A, the functional
ECO (run r17), hold the cells below, as ``make cell-classes`` counts them (with
``FLOW_OUT=build/uci/flow`` for the ECO), beside release 1.0's
(run r13). Every register is a scan flop, and no chain needs a lockup latch. The clock trees
include the designed trunk and the balancing delay buffers, and the ECO's new leaves and
branches. Repair buffers are what electrical and timing repair add, port buffers sit on every
port that switches, and ``make repair-classes`` sorts release 1.1's repair buffers by the step
that added them and by net.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
     - release 1.2, revision A
   * - logic
     - 21,737
     - 23,774
     - 24,113
   * - registers (scan flops)
     - 10,448
     - 10,448
     - 10,569
   * - tie cells
     - 184
     - 1,218
     - 1,234
   * - clock tree buffers and inverters
     - 2,472
     - 2,389
     - 2,409
   * - reset and scan enable tree buffers
     - (in repair)
     - 2,175
     - 2,196
   * - clock gates
     - 112
     - 112
     - 112
   * - hold buffers
     - 104
     - 157
     - 181
   * - repair buffers and inverters
     - 8,312
     - 3,408
     - 3,647
   * - port buffers
     - 337
     - 340
     - 340
   * - standard cells
     - 43,706
     - 44,021
     - 44,801
   * - SRAMs
     - 9
     - 9
     - 9
   * - antenna diodes
     - 15
     - 3
     - 3
   * - filler cells
     - 160,592
     - 162,416
     - 161,506

The planned 31,000 placed cells was an estimate made before synthesis. The design as frozen,
at ``LANES`` = 8, synthesizes to 34,347 cells. Release 1.0's repair buffers held the reset and
scan enable nets as chains (27 deep on ``scan_en``, 35 on the core reset) and 1,294 buffers on
the net that ties the reset pins of registers without a reset. In release 1.1 the placer's own
repair is taken out once placement converges, so those pins get tie cells of eight loads each
(1,036 ``tiehi``), and the resets and scan enable get planned trees. The logic class grew by
2,037 cells because 1,714 of synthesis's 1,724 buffers now stay in the layout, where the
placer's repair used to replace them with its own. The
fanout limit alone asks for 2,003 buffers on the resets and the scan enable, so their trees'
2,175 are within 9% of it.

Tied SRAM pins (BIST inputs, unused data and mask bits) share a tie cell, up to eight pins of one
macro within 50 um. The standard cells covered 1.017 mm2 in release 1.0 (utilization 51.4%,
run r13); the figures of releases 1.1 and 1.2 are in the release history.

The SRAMs form a centred array of three columns, 40 um apart (core x 930 to 3,364), and three
rows.
The store row is at the top with its pins facing down into the upper band. The first bank row
faces down and the second faces up, into the lower channel between them. Each stream's two banks
sit in one column, s, p and q from west to east, so a stream's bank ports and read mux lie
between them. The lower channel is the taller of the two because it serves six SRAMs.

.. code-block:: text

             west region   SRAM array (core x 930 to 3,364)        east region
   north  +------------+-----------+-----------+-----------+-------------+ north: llr_*
          |            | u_store0  | u_store1  | u_store2  |             |
          |  AHB slave |  upper band: store ports, row reader | LLR in,   |
   west:  |  register  | u_bank_s0 | u_bank_p0 | u_bank_q0 | descrambler,| east:
   h*,irq |  file      |  lower channel: crossbar, bank ports | bit       | uci_*
   fab_clk|            | u_bank_s1 | u_bank_p1 | u_bank_q1 | collection  |
   test   |            |           |           |           |             |
   south  +------------+-----------+-----------+-----------+-------------+
            dec_* (revision A)                               dec_* (revision B)

The data flow runs down the east region and back west through the lower channel. LLRs enter at
the north edge of the east region. The descrambler and the store writes sit at the east end of
the upper band, and the row reader under the store sends ACK/RI out of the east edge. Bit
collection fills the east region between the bands and feeds the crossbar at the east mouth
of the lower channel. The AHB slave and register file sit in the west region, and the
configuration reaches the east through registers.

Revision B is designed in now. The south edge stays free of macros west of the array (core
x 0 to 930, where revision A's ``dec_*`` pins lie from 10 to 920) and east of it (core x 3,364 to
4,294, kept free of pins for revision B), and the decoder-port registers sit in the lower channel,
so either revision drives at most about 3 mm of buffered wire. The upper band is 190 um and the
lower channel 277 um tall, with about 16 um at the north and south edges.

Signals use Metal1 to Metal5. The power grid has Metal1 followpins, Metal5 straps that also
cross the SRAMs' Metal4 supply pins, TopMetal1 and TopMetal2. The block's supply pins are
TopMetal2 straps. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
for over 50 um.

Spare cells
-----------

From release 1.3 the layout carries spare cells, so that a later fix of the logic can be made in
the metal layers alone. They are placed on release 1.2's routed revision A as a stage of its own
(``make spares``, with the plan in ``flow/rdm_spares/plan.json``). The stage adds the spares and
a tie cell beside each, and every existing cell, wire and via stays where it was.

Each of 33 regions holds a cluster of one of two sets. We sized the general set for the largest
fix that one region should have to take, a two-bit control field. That fix needs 12 cells: two
flops, a load enable for each, a write decode of two gates, a read-back term for each bit, an
inverter pair and two diodes for inputs on the new nets. A metal fix must take each term in the
polarity that the logic around it gives, so the load enables and the decode also come in their
other inverting form (4 cells). A three-input decode gate, a wider read-back term, a third
inverter, a select, an xor and a buffer (6 cells) cover the common variants, which makes 22.

.. list-table::
   :header-rows: 1

   * - cell
     - general set
     - read-multiplexer set
     - what a fix uses it for
   * - ``inv_1``
     - 3
     - 3
     - the inverter pair, or a term's polarity
   * - ``nand2_1``, ``nor2_1``
     - 2, 2
     - 4, 2
     - the write decode, in either polarity
   * - ``nand3_1``
     - 1
     - 2
     - a decode of three terms, such as address, select and write strobe
   * - ``a21oi_1``, ``o21ai_1``
     - 2, 2
     - 2, 4
     - a load enable for each bit (hold or load), in either polarity
   * - ``a22oi_1``
     - 2
     - 2
     - a read-back term for each bit
   * - ``a221oi_1``
     - 1
     - 2
     - a read-back term with one more input
   * - ``mux2_1``
     - 1
     - 1
     - a load enable as a select
   * - ``xor2_1``
     - 1
     - 1
     - an inversion under control, or a compare
   * - ``buf_8``
     - 1
     - 1
     - a new net that is long or heavily loaded
   * - ``sdfrbpq_1``
     - 2
     - 2
     - the field's two register bits
   * - ``antennanp``
     - 2
     - 4
     - a diode on an input of a long new net, which a metal-only change can't add
   * - ``nand4_1``, ``and2_1``, ``nand2b_1``, ``a21o_1``, ``or2_1``
     - none
     - 2, 2, 1, 1, 2
     - the read multiplexer's own kinds, and a gate after its last one
   * - cells
     - 22
     - 38
     -

The cluster beside the AHB read multiplexer (region ``hrdata``) holds the read-multiplexer set.
A change of a register's read value lands on the ``hrdata`` registers, whose paths are the
block's worst, so this set adds the kinds that the ``hrdata`` cones are built from. A change can
then be built at the cones' own depth, by a spare in place of their last gate, or with one gate
after them. The cones end on ``o21ai_1`` gates, hence two more of them, and ``nand4_1``, ``a21o_1``
and ``or2_1`` come from inside the cones. The set also holds more of the small decode gates, and
``and2_1`` and ``nand2b_1`` for a gate after the last one.

The plan has 32 regions of the general set and one of the read-multiplexer set, so
32 x 22 + 38 = 742 spares. That is 1.7% of release 1.2's 44,804 cells, within the 1 to 2% that
blocks commonly reserve. With their 674 tie cells they take 15,637 um2, and utilization rises
from 50.87% to 51.21% (run r19).

.. list-table::
   :header-rows: 1

   * - regions
     - where
     - anchors (um, die coordinates)
   * - ``w0`` to ``w9``
     - west region
     - ``w0`` at (70, 450) beside the AHB pins; x = 460 at y = 130, 360, 780 and 980; x = 800
       at y = 130, 360, 590, 800 and 980
   * - ``u1`` to ``u6``
     - upper band
     - x = 1,150 to 3,150 every 400 um, y = 780
   * - ``l1`` to ``l6``
     - lower channel
     - x = 1,150 to 3,150 every 400 um, y = 356
   * - ``e1`` to ``e10``
     - east region
     - (3,530, 130), (3,530, 360), (3,430, 620), (3,650, 710) and (3,530, 1,000); x = 3,850 at
       y = 130, 360, 590, 800 and 1,000
   * - ``hrdata``
     - AHB read multiplexer
     - the median place of the 32 ``hrdata`` registers, (597, 563) in release 1.2's layout

The anchors in the bands stay at least 150 um inside the bands' ends, clear of the mouths, where
the trunk's end repeaters, bit collection's feed into the crossbar and the wiring between the
regions and the bands take most of the sites and tracks. The bands end at die x = 940 and
3,374 um, so ``u1`` and ``l1`` sit 210 um inside and ``u6`` and ``l6`` 224 um.

Every register must lie within 260 um of a cluster that holds the whole general set, which the
read-multiplexer cluster also does. Regions 400 um apart along a band leave a register at most
200 um from an anchor along it, and the lower channel's height at most about 140 um across it,
about 245 um in all, and the rest is room for a cluster's spread. The west and east regions'
grids also cover the bands' ends. The spare check (``make check-spares``) measures the bound on
every layout with spares. The farthest register is ``u_bank_s0.wmask_launch[32]``, 236.3 um
from ``l1`` (run r19).

Each spare takes the free site nearest its anchor, the largest cells first, where it and its tie
cell fit and where every pin has a Metal2 track with no Metal1 or Metal2 wire of another net on
it or within 0.34 um of it (half a via's landing plus the spacing). The tie net now, and a fix's
wires later, can then reach every pin without moving a wire (``scripts/spare_sites.py``).
Fillers are taken out only in a window round each anchor, as wide as the region's radius on
each side and three quarters of it high, and are put back once the spares are placed. A cluster
must lie within 60 um of its anchor, or 80 um for ``hrdata``, which the spare check also
measures.

The signal and clock inputs of each spare are tied low to an ``sg13g2_tielo`` beside it. One
tie cell per spare keeps each tie net a few microns long, so the tie nets route on Metal1 to
Metal3 without moving an existing wire. They are routed in a session read from the DEF in which
every other net is a special net, whose wires the router never moves, and their wiring is
spliced into the DEF. A spare flop is thus held in reset with its clock, data, scan data and
scan enable low, and it stays off the scan chains. The diodes and every output stay open. Sign-off's frozen
table of the spares configuration lists the spare flops as the only exceptions in the logic and
the clock tree. The integration notes give the naming and the clusters.

The spares are counted apart from the design's cells. They carry no function, drive nothing and
are on no scan chain, so counting them in would make the design look larger against the plan
and the earlier releases, and would loosen the 5% limit of a later ECO, which is a share of the
design's cells. The run records give both counts. Sign-off's placed-cell figure includes the
spares and their tie cells (46,220 = 44,804 + 742 + 674 in release 1.3).

A fix that uses a spare flop cuts its ties and connects it as the functional ECO connected its
new registers. Its clock joins a leaf buffer of its own domain's tree that has room under the
fanout limit of 8, its reset joins a leaf of that domain's reset tree, and its scan input,
output and enable are threaded in metal into the nearest chain of its clock, next to the
nearest register on that chain. Where no leaf or chain can be reached without a new cell, the
flop stays off the chain, and the fix's run record writes down the coverage lost.

The ID change of release 1.3 taught us where a read-multiplexer cluster must sit. Its trials
were timed with the router's timer on the project's extraction (run r19). The first anchored the
``hrdata`` cluster at the mean place of the registers. Bits 23 to 31 have their registers by the
west pins, so the mean fell between the two groups, about 140 um from the registers of bits 0
and 1. The change's spares sat about 150 um from their registers, each ``x1`` spare drove 36 to
45 fF, and ``hrdata[1]`` read +0.22 ns of setup. Anchored at the median, beside bits 0 and 1,
the same change left ``hrdata[1]`` at +0.73 ns, and the worst end stayed ``hrdata[9]`` at
+0.63 ns, which the change does not touch. A read-multiplexer cluster must therefore sit at the
median of its registers. Even there a gate added after a cone costs about 0.4 ns (0.37 ns on
``hrdata[0]`` and 0.44 ns on ``hrdata[1]``, with the spares 72 and 59 um from their registers),
more than the worst ``hrdata`` ends have above the project's +0.6 ns aim. A fix on those ends
must therefore replace a gate at equal depth, or be followed by a timing round.

Clocking
========

``core_clk`` enters at the north edge through the 40 um gap between ``u_store0`` and ``u_store1``,
about 400 um west of the strip's centre. The farthest sinks lie about 2.4 mm east and 1 mm south
of the pin. The insertion delay must stay within 2.7 ns, to match the neighbouring blocks, and
the skew within 0.6 ns. ``fab_clk`` enters at the west end and serves only the west region.

The tree has about 10,460 sinks (9,642 on ``core_clk``, 815 on ``fab_clk``), 112 clock gates
(61 and 51) and nine SRAMs. Its cells' fanout limit is 8, so a balanced tree needs about
10,460 / 8 = 1,310 buffers at the lowest level, 164 above them and 21 above those: four levels
of buffers below each region's branch, plus the gates. We build it in three parts.

Trunk. An entry buffer (``sg13g2_buf_16``) takes the pin's wire into the band between the store
row and the first bank row, and the root buffer in the middle of the band drives the branch
buffers of eight regions: above and below the middle of the array in each of the three SRAM
columns, and the west and east ends, which are reached through a repeater at each end of the
band. Trunk nets are double-width and double-spaced on Metal4 and Metal5.

Leaves. Below each branch buffer, every group of sinks that shares a root is a tree of its
own: the registers behind each clock gate, each SRAM with its capture registers, each SRAM's
falling-edge launch registers behind their inverter, and the ungated registers of the region
behind a register branch buffer. Each tree is built in levels from the sinks up
(``flow/lib/buffer_tree.tcl``).

.. list-table::
   :header-rows: 1

   * - level
     - pins of one buffer
     - span of those pins (half perimeter)
     - cell by load
   * - 1 (registers)
     - at most 8
     - 150 um
     - ``buf_2`` up to 45 fF, ``buf_4`` to 90 fF, ``buf_8`` to 180 fF, ``buf_16`` above
   * - 2
     - at most 8
     - 400 um
     - as above
   * - 3
     - at most 8
     - 800 um
     - as above
   * - 4 and up
     - at most 8
     - 1,600 um, then any
     - as above

The load is the pins' capacitance and a Steiner estimate of the wire (1.5 times the half
perimeter at 0.145 fF/um). No inverters are used, so every branch keeps the edge's polarity. A
net that spans over 300 um is routed on Metal4 and Metal5. A clock gate cell has the drive of
a ``buf_1``, so where its tree's top level loads it with more than 25 fF it drives one buffer
beside it instead. A pin that is alone at level 2 or above moves up a level without a buffer;
a register alone at level 1 keeps a buffer of its own, since the wire to it would otherwise set
its clock slew.

Balance. The region's own tree takes each group's root at the level whose arrival, plus the
delay measured below that root, comes nearest the region's latest group (two passes on
estimated wires). Whatever remains is balancing delay at the roots: a group that still arrives
more than 0.1 ns early on average gets ``buf_2`` delay buffers in front of its root, and a region
that arrives early gets ``buf_4`` delay buffers in front of its branch buffer. The regions'
balance is set on placement estimates, trimmed again on the global routes and trimmed once more
on the extracted wires of the routed layout, where a region gains or loses whole delay buffers.
On those extracted wires each clock's groups are then held against the clock's median group,
gaining or losing whole ``buf_2`` delay buffers at their roots. No balancing delay sits in the
leaves.

Skew target. The tree is balanced by groups and regions to within a delay buffer's step
(0.1 to 0.12 ns) and not to a tight skew figure, because neither hold nor setup needs one: the
flow repairs hold between neighbours, and every setup path but the SRAM reads has margin, with
the SRAM's capture registers on the SRAM's own branch. The aim is release 1.0's 0.42 ns at the
slow corner, inside the 0.6 ns limit.

``fab_clk`` is built the same way at its own scale: the port's net is the root of one region,
with the fabric's 51 gates and a register branch below it.

As built (run r16), the clock trees hold 2,389 buffers and inverters (1,667 ``buf_2``, 555
``buf_4``, 129 ``buf_8``, 29 ``buf_16`` and the nine SRAM branch inverters). The
registers sit 9 to 15 cells below the ``core_clk`` pin, gates and delay buffers included, and
``make clock-levels`` lists the cells by depth.

Resets and scan enable
----------------------

The core reset (``u_core_reset``, 2,655 reset pins) and the fabric reset (``u_fab_reset``, 819)
leave their synchronizers through the test-mode multiplexer, and ``scan_en`` reaches 10,560
scan enables. Each is a planned buffer tree, built after global placement and before electrical
repair with the same levels and spans as the clock's leaves, but with cells that take twice the
load for their size (``buf_2`` up to 90 fF), since these nets are static in functional operation.
The multiplexer drives one buffer beside it, and the tree below has four levels for the core
reset, three for the fabric reset and four for the scan enable. The trees are kept from later
repair. Synchronizers sit 20 um inside the core beside their reset pin, the core clock's at
``core_rst_n`` and the fabric clock's at ``fab_rst_n``. Each reset port's buffer is a ``buf_16``
on Metal4 and Metal5, which reaches the synchronizers at the other end of the block without
repeaters.

Recovery and removal are timed at both corners in the asynchronous path group. The raw reset
ports count from their clock's edge, since their ``set_max_delay -ignore_clock_latency`` ignores
the clock latency at the capture end. An input delay from the mean clock arrival would have
charged the tree's latency to the port (release 1.0's worst check, +0.249 ns).

Test
====

Full scan with eight chains, each within one clock domain, stitched by placement after the
first global placement. The falling-edge SRAM input registers lead their chains, so that no
rising-edge register feeds a falling-edge one in shift. Clock gates are sg13g2_slgcp_1 behind
``rdm_clock_gate`` with their scan enable on ``scan_en``. No chain ends on a synchronizer's first
stage. ``scan_out`` is driven low in the RTL until the chains are stitched.

Revision B
==========

After netlist freeze the decoder moves east. The ``dec_*`` pins move to the east third of the
south edge in the same order, and both of their budgets become 4.3 ns. Macros, the clock tree
and every other pin stay frozen. At most 5% of the standard-cell instances are added, resized or
moved, and the netlist stays equivalent to the frozen RTL. The change is a script on the routed
revision A database, with its own sign-off configuration.

As built, the pins keep their Metal4 shapes and 0.96 um spacing and shift 2,640 um east as one
group, to core x 3,375 to 3,560 at the west end of the window, which is the end nearest the port
registers. The port registers stay where revision A put them, in the lower channel about 1.8 mm
west of the window. Each port path keeps its own cells: the port buffer moves with its pin, and
the buffers and inverters that revision A's repair had put on the path are spread along the new
route and sized up to drive strength 4. Buffers (sg13g2_buf_4) are added so that no stage drives
more than 800 um of wire. OpenROAD gives no layer range for a single net, so the global router
chooses the layers, and about two thirds of these nets' wire lies on Metal4 and Metal5.
The ECO then pads hold on placement estimates wherever an end has less than 50 ps, because
its new routes beside the moved pins can take hold from the registers there (a scan hop into
``u_bank_q1`` lost 17 ps in release 1.1's first revision B), and every cell that this repair
resizes is rerouted with the rest.

Release 1.2: the ACK/RI pass as a functional ECO
=================================================

Release 1.2 changes the ACK/RI pass of the row reader, late, on release 1.1's signed-off
database. The released RTL (commit b7b999d), testbench and scripts stay as they are, so ``make``
still builds release 1.1. The change is the patch ``eco/rdm_uci.patch``, which ``make`` applies to
a copy of ``rtl/``, ``tb/`` and ``tests/`` in ``build/uci/src``, and the ECO is two stages on
revision A's final database (``make uci``, into ``build/uci/flow``). Its sign-off
configuration is ``signoff/rdm_uci.toml``, with the same limits, a ``[frozen]`` table and its
own goals. Revision B is built on the ECO's layout (``make revb``).

The pass now sends a whole beat of four LLRs each cycle from a second row buffer, and starts the
next row's store read while the current row is sent. The beats, their order, padding and tags
are those of release 1.1, and the data pass keeps its priority at the store. The pass's part
of a row now takes 5 cycles at 16QAM (the store read's round trip) and 6 at 64QAM (the port),
against 14 and 18 before.

The ECO runs as follows:

1. Synthesis of the patched copy with the project's script. A small change of the RTL redraws
   much of the flat netlist (a trial change of one register gave 18,121 cells of new structure),
   so the changed cones are found by function. ``scripts/eco_cones.py`` gives every net of both
   netlists a structural signature and a simulation word over the same values of the leaves
   (registers, clock gates, macros, ports), proves every match by word with an SMT solver, and
   writes the inputs of registers, gates, macros and ports whose function changed, with their
   new cones down to the first nets that the released netlist already computes.
2. ``flow/rdm_uci/eco.tcl`` copies the cones into the database under new names, creates the
   added registers as scan flops under their RTL names, splices them into the scan chains next
   to the nearest register of the same clock tree, takes the removed ones out, and sweeps the
   logic that nothing reads any more. Clock pins join a planned leaf within 60 um that has room
   under the fanout limit of 8, or a planned leaf whose registers all went. The others are
   grouped by place, eight at most within 120 um, under new ``buf_4`` leaves, which hang on new
   branch buffers beside the planned branch of the nearest planned leaf. Reset and scan enable
   pins join the nearest leaf of their trees with room, or a copy of it. The new cells start at
   the mean of their nets' centres and are legalized with every kept cell locked, and only the
   changed nets are routed again.
3. ``flow/rdm_uci/timing.tcl`` repairs timing on the extracted wires with every cell of the
   released layout dont_touch, so that only the ECO's own cells are sized or buffered, and
   reroutes what changed. Its margins (0.66 ns setup, 0.05 ns hold) come from the correlation
   run of r17.

The trunk, branches, leaves and gates of release 1.1's clock tree keep their cells and places,
which ``scripts/check_eco_change.py`` checks beside the 5% limit and the macros, and sign-off's
frozen check lists the added and removed registers and the new leaves and branches. The ECO's
cells are counted by class in run record r17.

Release 1.3: the ID register's revision as a metal-only ECO
============================================================

Release 1.3 sets the low byte of the ID register, the revision of the block's function, to 0x02,
so that software can tell release 1.2's ACK/RI pass from release 1.1's (Crossfield-RDM
interface, section Registers; review finding R42). The released RTL, testbench, scripts and
release 1.2's patch stay as they are. ``make`` applies ``eco/rdm_id.patch`` after
``eco/rdm_uci.patch`` to a copy in ``build/id/src`` and synthesizes the copy with the project's
script into ``build/id/synth``. The patched testbench model expects 0x5244_4D02 in the ``ahb``
and ``resets`` runs, as do the unit benches of the AHB slave and the top.

The change goes into the layout in metal alone, on the spare cells (Floorplan, Spare cells).
Each layout of the release is a stage on the database before it, with its own sign-off
configuration:

.. list-table::
   :header-rows: 1

   * - layout
     - command
     - folder
     - sign-off configuration
     - starts from
   * - spare cells
     - ``make spares``
     - ``build/spares/flow``
     - ``signoff/rdm_spares.toml``
     - release 1.2's revision A
   * - revision A, the metal-only ECO
     - ``make id``
     - ``build/id/flow``
     - ``signoff/rdm_id.toml``
     - the spare cells' layout
   * - revision B
     - ``make revb``
     - ``build/rdm/revb``
     - ``signoff/rdm_revb.toml``
     - release 1.3's revision A

The metal-only ECO runs as follows:

1. The change is found by function, as in release 1.2, because a one-byte change of the RTL
   also redraws much of the flat netlist. ``scripts/eco_spares.py`` compares the spares
   layout's netlist with the patched synthesis. Registers, ports and macros are the leaves,
   every net gets a simulation word over the same leaf values, and the SMT solver z3 proves
   each register input whose structure differs while its word agrees. It proved 8,062 such
   inputs unchanged and found 2 changed, the D inputs of ``u_ahb_regs.hrdata[0]`` and
   ``hrdata[1]``.
2. Each changed input is built from the old netlist's own nets through one spare of the
   ``hrdata`` region. The script first tries a spare of one more input in place of the gate
   that drives the register, fed by that gate's inputs and one existing net, so that the path
   keeps its depth. Failing that, a spare of two inputs goes after the old net, fed by it and
   one existing net. The existing net must give the new function on every simulation word,
   the one driven nearest the cluster is taken, and the solver proves the result against the
   patched netlist. Both cones end on an ``o21ai_1``, and no existing net gives the ID read
   term in a form that a four-input spare can take with the gate's inputs, so both bits took a
   gate after the old net. ``hrdata[0]`` goes through ``spare_hrdata_and2_1_0`` and
   ``hrdata[1]`` through ``spare_hrdata_nand2b_1_0``, each with ``_08512_`` as its second
   input. That net is driven 41 um from the cluster by an existing ``nand3b_1``, which also
   carries the ID read term to three other gates of the read multiplexer.
3. ``flow/rdm_id/patch.tcl`` connects the two spares, cuts their tie nets and moves each
   register input onto a new net from its spare. The tie cells stay where they are with their
   outputs open. The five changed nets (the two old register-input nets, the two new nets and
   ``_08512_``, which keeps its wires and gains a branch) are routed on Metal1 to Metal3 with
   every other net held, as the spares stage routes its tie nets, and their wiring is spliced
   into the DEF.

No cell is added, removed, moved or resized, and the fillers stay as they were, so the ECO
changes the masks of Metal1, Via1, Metal2, Via2 and Metal3 alone. Sign-off's frozen table of
``signoff/rdm_id.toml`` holds the base layers and every layer from Via3 up, and its goal
``nets_rerouted`` allows the five nets and the two cut tie nets. The ECO used 2 of the 38 spares
of ``hrdata`` and none elsewhere. Revision B is rebuilt on this layout by the released port ECO
and the setup round of run record r18.

Revision C: the block in a 2:1 outline
======================================

A derivative chip carries one block in a slot half as long as the strip. The demodulator and
the control decoder lie to its north, the turbo decoder to its east, and the fabric and the
test controller to its west. Revision C is that block. Its function is release 1.3's revision
A, the frozen RTL with the ACK/RI pass patch and the ID patch (ID 0x5244_4D02), and it is built
from that netlist with the same libraries, constraints, flow stages and grid layers. Everything
that depends on the outline is new: the outline itself, the pins, the floorplan, the grid
straps, the clock tree, the spares and the timing closure. Revision C is therefore a new
implementation and not an ECO, and nothing of revision A's layout is kept.

Outline
-------

The die is twice as wide as it is tall, to within a site, and is made of whole rows and sites.
The die-area goal of 4,729,300 um2 allows at most 400 rows at 2:1 (a die of 3,069.60 x 1,534.68
um). At 398 rows the die is exactly 2:1 and 65,109 um2 inside the goal, and that is the outline
we use.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core (6,321 sites of 0.48 um, 398 rows of 3.78 um)
     - 3,034.08
     - 1,504.44
     - 4,564,591
   * - die (10.08 um and 11.34 um margins)
     - 3,054.24
     - 1,527.12
     - 4,664,191

Utilization is counted as for revision A, standard cells and SRAMs over the core, without
filler and decap. The nine SRAMs take 9 x 784.48 x 191.34 = 1,350,922 um2. The standard cells
are estimated from revision A:

.. list-table::
   :header-rows: 1

   * - standard cells
     - from
     - utilization
   * - 1,009,786 um2
     - release 1.3's revision A, spares included (run r19)
     - 51.7%
   * - 1.036 mm2
     - revision A's first routed layout, before spares (run r03)
     - 52.3%
   * - 1.052 mm2
     - the same with release 1.3's 742 spares and 674 tie cells (15,637 um2)
     - 52.6%

The outline stays fixed from here on. Utilization may move within the floorplan check's
tolerance of 52 +/- 4%, and the die is never grown past the goal.

Pins
----

Pins are grouped by interface. North pins are on Metal4 and east and west pins on Metal3, as in
revision A. The south edge carries no signal pin. Windows are in core coordinates.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - window (um)
     - pins
   * - LLR stream
     - ``llr_*``
     - north
     - x 2,745 to 3,025
     - 30
   * - ACK/RI stream
     - ``uci_*``
     - north
     - x 10 to 290
     - 28
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - north
     - x 1,090 to 1,120
     - 2
   * - decoder read port
     - ``dec_*``
     - east
     - y 120 to 560
     - 193
   * - AHB-Lite and interrupt
     - ``h*``, ``irq``
     - west
     - y 520 to 1,400
     - 87
   * - fabric clock and reset, test
     - ``fab_clk``, ``fab_rst_n``, ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - west
     - y 40 to 480
     - 20

The north edge is clear of SRAMs only over the two end regions and the two gaps of the store
row, so the streams take the end regions and the core clock and reset take a gap (Clock tree
below). The ``dec_*`` pins keep revision A's order, which ran from west to east on the south
edge and now runs from south to north, ``dec_release`` first and ``dec_rd_addr[0]`` last. They
were planned at 2.1 um, five Metal3 tracks and the widest whole number of tracks at which 193
pins fit the window. The floorplan script divides the window by the pin count in integer
arithmetic, so the layout has them at 1.68 um, four tracks, from y 120.12 to 442.68 in core
coordinates (131.46 to 454.02 um on the die). Both pitches are wider than revision A's 0.96 um,
and the layout is kept as built. The port keeps the locked budgets of
3.5 ns each way, and revision B's budgets of 4.3 ns do not apply. Every other budget is
revision A's (Timing budgets).

SRAM array and bands
--------------------

The nine SRAMs form revision A's array of three columns and three rows, and since the core is
1.26 mm narrower, the end regions shrink from 930 um to 300 um. The height that the core gains
goes to the band under the store row.

.. code-block:: text

             uci_*        core_clk, core_rst_n                     llr_*
   north  +-------+-------------+--+-------------+--+-------------+-------+
          |       | u_store0    |  | u_store1    |  | u_store2    |       |
          |       +-------------+  +-------------+  +-------------+       |
          | west  |  band under the store: store ports, row       | east  |
   west:  | end   |  reader, LLR input, descrambler, bit          | end   |
   h*,irq |       |  collection                                   |       |
   fab_clk| AHB   +-------------+  +-------------+  +-------------+       |
   test   | slave | u_bank_s0   |  | u_bank_p0   |  | u_bank_q0   |       | east:
          |       +-------------+  +-------------+  +-------------+       | dec_*
          |       |  lower channel: crossbar, bank ports,         |       |
          |       |  decoder port registers                       |       |
          |       +-------------+  +-------------+  +-------------+       |
          |       | u_bank_s1   |  | u_bank_p1   |  | u_bank_q1   |       |
   south  +-------+-------------+--+-------------+--+-------------+-------+

The columns start at x 300.32, 1,124.80 and 1,949.28 with 40 um between them, so the array
spans x 300.32 to 2,733.76 and each end region is 300.32 um wide. From north to south the core
holds:

.. list-table::
   :header-rows: 1

   * - row or band
     - y (um)
     - height (um)
     - contents
   * - north strip
     - 1,487.88 to 1,504.44
     - 16.56
     - keep-out along the array
   * - store row, R0, pins down
     - 1,296.54 to 1,487.88
     - 191.34
     - ``u_store0``, ``u_store1``, ``u_store2``
   * - band under the store
     - 675.18 to 1,296.54
     - 621.36
     - store ports, row reader, LLR input, descrambler, bit collection
   * - bank row 1, R0, pins down
     - 483.84 to 675.18
     - 191.34
     - ``u_bank_s0``, ``u_bank_p0``, ``u_bank_q0``
   * - lower channel
     - 206.46 to 483.84
     - 277.38
     - crossbar, bank ports, decoder port registers
   * - bank row 2, MX, pins up
     - 15.12 to 206.46
     - 191.34
     - ``u_bank_s1``, ``u_bank_p1``, ``u_bank_q1``
   * - south strip
     - 0 to 15.12
     - 15.12
     - keep-out along the array

The lower channel keeps revision A's 277.38 um, because it serves the same six SRAMs' pins.
Revision A's upper band was 190.44 um, and the band under the store is 430.92 um taller. That
extra height, 1.05 mm2 across the array, and the end regions' 0.90 mm2 give the logic of
revision A's end regions about as much room as it had there (2.00 mm2). LLR input, the
descrambler and bit collection move into the band, and the AHB slave with its register file
was planned at the west end beside its pins and the fabric clock. The placer put most of it in
the west part of the band instead, next to the west end (the ``hrdata`` registers' median lies
at x 781 um, the spare cluster there with it), since the register file feeds the whole band;
the west end holds little logic (picture in the integration notes). Each SRAM has all its signal pins
on one long edge, and none faces south. A band south of bank row 2 would face only the back of
that row and a pinless edge, and its logic would reach the lower channel only around the array
or over it on Metal5. The band under the store faces the store's pins and lies on the data's
way from the LLR pins through the store to bit collection.

Cells are kept out of the gaps between columns beside each SRAM row (extended by the 10 um
halo) and of the north and south strips, where an SRAM row lies within 20 um of the edge.

Revision A closed timing with three rules, and revision C keeps them. Every SRAM output is
captured in a register beside its pins. Every SRAM input is launched from falling-edge
registers beside it. The decoder port's request registers sit in front of their banks, so that
only the pin paths, with 4.9 ns inside the block, carry long wires, while the half-period paths
into the falling-edge launch registers stay short. With the registers at the port's pins
instead, the path from the address register to the west column's launch registers would run
about 2.3 mm in about 3.8 ns.

A second arrangement is also placed in trial. Each stream's store and two banks form one row,
so that the stores make the west column and the data run west to east from the store to the
decoder pins. Every SRAM is mirrored with its pins up into a channel of its own of about 305
um, the top one being the band along the north edge, and the pin windows move to suit. The
congestion map, the worst paths, the wire length and the longest wire on the decoder port's pin
paths and on the half-period paths decide between the two. The trials are recorded in run r21.

Clock tree
----------

``core_clk`` enters on the north edge through the 40 um gap between ``u_store0`` and
``u_store1`` (x 1,084.80 to 1,124.80). The two gaps lie equally far from the core's centre,
412.24 um, and the west one is taken. The farthest point of the core, its south-east corner, is
1,929 um east and 1,504 um south of the pin, 3.43 mm in all, against about 3.4 mm from revision
A's pin to its farthest sinks.

The tree is built as revision A's (Clocking), with eight regions: the west and east ends, and
for each SRAM column an upper region (the band under the store, down to the middle of bank row
1) and a lower one (from there down, with the lower channel). An entry buffer sits in the band
under the store below the pin, and the root buffer sits at the array's centre (x 1,517.04) in
that band. The root drives three spine repeaters, one in the band over each outer SRAM column
and one in the lower channel under the root, and each region's branch buffer hangs on the
nearest of the root and the spines. Trunk nets are double-width and double-spaced on Metal4
and Metal5. ``fab_clk`` is rooted at the west pins and serves the AHB slave, which sits in the
band's west part (1.382 ns of insertion delay and 0.205 ns of skew at the slow corner).

The three clock gates that set revision A's insertion delay are copied by region. Their
registers spread over most of the block, so each needed a buffer beside it and three levels
below that, and every other group was padded to them (run r14):

.. list-table::
   :header-rows: 1

   * - clock gate
     - registers
     - spread in revision A
   * - ``u_bit_collect.u_setup.u_block_gate``
     - 60
     - 2.5 mm
   * - ``u_bit_collect.u_setup.u_divide_gate``
     - 26
     - 2.3 mm
   * - ``u_dec_port.u_out_gate``
     - 180
     - 2.35 mm

Every region that holds at least four of a gate's registers gets a copy of the gate beside
them, with the same clock, enable and test enable, and the copy takes those registers. The
original gate keeps its largest group and any group too small for a copy. A copy's registers
then lie within one region, at most about 820 um across (a column and half of each gap) where
revision A's spread over 2.3 to 2.5 mm, and we expect their tree to need one level fewer.
Sign-off's ``equiv`` and ``rtl`` checks passed on a scratch layout of release 1.1 with these
three gates copied (run r17).

We derive the expected insertion delay from revision A's measured parts (run r14). The trunk
took 0.9 to 1.0 ns to the branch buffers, 0.45 ns of it in the wire from the root to a far
branch. Each of the three gates took 0.2 to 0.35 ns, and with the buffer beside it and its
three levels about 1.3 ns, so its registers saw 2.2 to 2.3 ns. Release 1.1 measured 2.381 ns
(run r16), which leaves about 0.1 ns that these parts do not account for. Release 1.2's ECO
leaves then took the figure to 2.549 ns (runs r17 and r19), and revision C, built anew, carries
no such leaves.

.. list-table::
   :header-rows: 1

   * - part of the latest path (slow corner)
     - revision A, measured
     - revision C, expected
   * - trunk, pin to the branch buffers
     - 0.9 to 1.0 ns
     - 0.9 to 1.0 ns
   * - clock gate
     - 0.2 to 0.35 ns
     - 0.2 to 0.35 ns
   * - buffer beside the gate and the levels below it
     - about 1.0 ns (three levels)
     - 0.7 to 0.8 ns (two levels)
   * - sum
     - 2.2 to 2.3 ns (2.381 ns measured)
     - 1.9 to 2.1 ns

The trunk has revision A's horizontal reach, because the array is as wide (2,433.44 um) and the
clock gap is as far from its centre (412.24 um). The band's extra 431 um lengthens the run from
the pin through the root to the lower regions by that much, to about 2.4 mm for the outer
columns, while the end regions' branch buffers come nearer the repeaters. We take revision A's
trunk delay and expect the longer run to the lower regions to cost a few tens of picoseconds at
most. The buffer and three levels below a gate took about 1.0 ns, or 0.25 ns a stage, so one
level fewer leaves 0.7 to 0.8 ns. Revision C's levels also span less wire than revision A's and
should be no slower, but we do not count on that.

We therefore expect 2.0 to 2.1 ns of insertion delay, or up to 2.2 ns if the 0.1 ns that the
parts leave out of revision A's figure appears here as well. The estimate holds only while no
other group arrives later than the copied gates' trees. Revision A padded every group to those
three, so it does not show which group would come next. One candidate is
``u_ctrl.u_active_gate``, a large and wide group of 821 registers. The skew should stay near
revision A's 0.366 ns (run r16), since the balancing is the same. The aims are 2.2 ns of
insertion delay and 0.45 ns of skew at the slow corner, against limits of 2.7 and 0.6 ns, so
that a later ECO's leaves have room. A miss of either aim is written down with its figures.

The tree as built
~~~~~~~~~~~~~~~~~

Three attempts were routed (run r22). The first copied the three gates above by region and
drove every region's branch from the root as planned. Its root net ran 5.5 mm, and its far
loads, the lower regions' delay buffers, saw up to 0.8 ns of wire and slow input: the
extracted regions arrived from 2.27 to 2.69 ns, and balancing them on the extracted wires took
the insertion delay to 2.797 ns, over the 2.7 ns limit. The latest groups were then
``u_ctrl.u_active_gate`` and ``u_ctrl.u_pending_gate`` (821 registers each over 1.5 mm) and
``u_cfg_sync.u_hold_gate`` (733 over 1.3 mm). The second attempt therefore copies every gate of
``core_clk`` whose registers span more than 600 um, one copy for each region's group and the
groups halved until none holds more than 200 registers: 28 gates and 37 copies. It read
2.720 ns, since the trunk still set the lower regions late. The third gave the root its three
spine repeaters, which cut its net to about 2.3 mm and brought the extracted regions to within
0.09 ns of each other (2.16 to 2.25 ns).

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion delay, slow (ns)
     - skew, slow (ns)
   * - three gates copied by region, one root net
     - 2.797
     - 0.416
   * - every gate over 600 um copied, groups of at most 200
     - 2.720
     - 0.374
   * - and the root's load shared by three spines
     - 2.246
     - 0.273

On the final layout the fast corner reads 1.126 ns and 0.228 ns. The skew aim is met, and the
insertion aim of 2.2 ns is missed by 46 ps. The latest register
(``u_descrambler.g_user[4].x2_user[2]``) is reached through twelve cells after the pin, three
of them ``buf_2`` delay buffers (0.31 ns) that bring its group to the median of the groups'
arrivals. The balancing sets every group near that median, 2.1 to 2.2 ns, and a group's own
spread adds the rest, so the insertion delay follows the median group rather than a single
slow one.

Power grid
----------

The grid has revision A's layers, widths and pitches, and its supply pins are the TopMetal2
straps.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - followpins
     - 0.44
     - every row
   * - Metal5
     - horizontal straps in the middle of a row, crossing the SRAMs' Metal4 supply pins
     - 2.0
     - 45.36
   * - TopMetal1
     - vertical straps
     - 4.0
     - 75.6
   * - TopMetal2
     - horizontal straps, the block's supply pins
     - 4.0
     - 75.6

The TopMetal2 straps stay at most 5 um wide, so the kit's wide-line spacing between them never
applies. Revision A's pitches serve here because the drop depends on the current per area and
the strap pitch, not on the outline. The same cells in a core 1% smaller draw about 1% more
current per area. The TopMetal2 straps that take the supply from the top level run east to west
and are 3.03 mm long instead of 4.29 mm, and the longer TopMetal1 straps carry current only to
the nearest TopMetal2 strap, 75.6 um away at most. Revision A's static drop was 0.070% (run
r19) against the 3% per rail that sign-off checks.

Spares
------

Revision C carries release 1.3's spares (Floorplan, Spare cells), the same two sets in the same
numbers: 32 clusters of the general set and one of the read-multiplexer set, 742 spares with
674 tie cells. They are designed into placement. After global placement and scan stitching, and
ahead of electrical repair, the spares and their ties are placed with the design, so the clock
tree, repair and routing see them from the start, and no stage of its own is needed.

The general clusters follow the registers. The placed registers are grouped into 32 clusters by
k-means, and each cluster's centre then moves to shorten the distance to its farthest register,
because the spare check bounds that distance at 260 um. Each anchor is then the register
nearest its cluster's centre, so that every cluster stands on design cells. The regions are
named ``r00`` to ``r31``, and the anchors, with each cluster's register count and farthest
register, are written to ``build/revc/flow/spare_anchors.txt``. The read-multiplexer cluster
sits at the median place of the ``u_ahb_regs.hrdata`` registers, which is release 1.3's lesson.
Clusters must lie within 60 um of their anchor, or 80 um for ``hrdata``.

The ``hrdata`` cones end on ``o21ai_1`` gates (Y = !((A1 | A2) & B1)). An ``a221oi_1`` in place
of one, with the old inputs on A1, A2, B1 and B2 as A1 & B1 and A2 & B1 and a new term T on C1,
gives Y = !(A1 & B1 | A2 & B1 | T). That is the old function with the read bit cleared while T
is high, at the cone's own depth, provided that an existing net carries T high-active (in release
1.3 the ID read term existed only low-active, at a ``nand3b_1`` output). The read-multiplexer
set holds two ``a221oi_1``. Setting
a read bit the same way would take an OR-AND-invert of three terms, which the kit does not have
(no ``o211ai`` or ``o31ai``). A fix that sets a read bit therefore still needs a gate after the
cone, about 0.4 ns on these ends in release 1.3 (run r19), or a timing round after it.

Every spare except the diodes has a tie cell of its own beside it. Spare flops are held in
reset with their inputs tied low and stay off the scan chains.

Scan chains
-----------

Eight chains, each within one clock domain, are stitched by placement after global placement,
as in revision A (Test). The falling-edge SRAM launch registers lead their chains, and the
spare flops stay off the chains.

Timing closure
--------------

Timing is closed by a timing ECO on the routed extraction, with the router's timer set to read
as sign-off does, 0.66 ns of setup margin and 0.05 ns of hold margin, the figures of run r17's
correlation. The aims are a setup slack of at least +0.6 ns and a hold slack of at least +0.030
ns in functional and shift mode at every corner. From release 1.8 on, a change to revision D
takes its setup aim on ``core_clk`` paths at 8.138 ns (section Revision D at 122.88 MHz, Margin
for later changes). DRC with the kit's extra rules, LVS and the
antenna check must come out clean. Revision C has a sign-off configuration of its own with the
locked limits and no frozen table, because it keeps nothing from an earlier layout.

Release 1.4
-----------

Release 1.4 adds revision C, built by ``make revc`` through the stages into ``build/revc/flow``
and through its setup round into ``build/revc/final``, and signed off in run r22. Release 1.3's
layouts (the spares, the metal-only ECO and revision B) stay as they were, ``make`` still builds
them, and their final DEFs are held to the hashes of run r20. The round script that revision B
and revision C share takes its start, name and reports from its caller; revision B's DEF is
unchanged by that.

Known limits
============

Collection is slowest for small code blocks that are repeated many times, because on a
repetition pass every column touch is a read and a write of its own. Blocks of two rows
(K of 40 to 56) are the worst. In the unit test of bit collection, 137 passes of K = 40 take
11,460 cycles, about 83 cycles for each pass of 132 LLRs where streaming them would take 17.
How much repetition reaches the block is set by the standard, so the bound of one symbol period
is checked against the worst subframes it allows.

Which subframes are legal
-------------------------

We relied on these rules and figures:

- A transport block of up to 6,144 bits with its CRC is one code block (3GPP TS 36.212,
  5.1.2), so a small K is always a user's only block.
- An uplink block keeps the modulation and transport block size of its first transmission when
  it is retransmitted with I_MCS 29 to 31, while its allocation may change (3GPP TS 36.213,
  8.6.1). The smallest block of each modulation order can therefore come back on every PRB of
  the cell, with rv 1 to 3.
- I_MCS 0 to 10 are QPSK, 11 to 20 16QAM (I_TBS 10 and up) and 21 to 28 64QAM (I_TBS 19 and
  up) (3GPP TS 36.213, 8.6.1). In the one-PRB column of the transport block size table
  (3GPP TS 36.213, 7.1.7.2.1) I_TBS 0 gives 16 bits, I_TBS 10 gives 144 and I_TBS 19 gives 408.
  With the 24-bit CRC that is K = 40, 168 and 432, all sizes of the turbo interleaver
  (3GPP TS 36.212, 5.1.3.2.3), so there are no filler bits.
- An allocation has 2^a 3^b 5^c PRBs (3GPP TS 36.211, 5.3.3). 64QAM on 24 or 25 PRBs needs more
  than the 1,536 store words and 21 to 23 PRBs are not legal, so 20 PRBs is the most for 64QAM.
- Q'_ACK and Q'_RI are each at most 4 M_sc (3GPP TS 36.212, 5.2.2.6), which is 1,200 on
  25 PRBs and matches the commit check's limit of 48 ``nprb``. The register fields hold up to
  2,047, and one more than 48 ``nprb`` is refused.

Up to eight users share the 25 PRBs. Per PRB, QPSK with K = 40 brings 288 LLRs to a buffer of
132 positions, about 2.2 repetition passes, against 1.1 for 16QAM with K = 168 and 0.7 for
64QAM with K = 432, so the heaviest shared subframe gives every user the K = 40 QPSK block.
Every user also adds a block start. Of the PRB splits and redundancy versions we ran, seven
users of 3 PRBs and a last user of 4 took longest.

Worst legal subframes
---------------------

The figures come from the ``corners`` and ``uci_burst`` runs of the testbench on release 1.2's
patched copy, counted from the last beat to ``dec_ready``. The symbols of a subframe are sent
back to back, except in the ``uci_max`` part of the ``uci_burst`` run, where they are 8,214
cycles apart.

.. list-table::
   :header-rows: 1

   * - subframe
     - LLRs
     - cycles
     - bound
   * - K = 40, QPSK, 25 PRBs, rv 1
     - 7,200
     - 4,290
     - 8,200
   * - K = 168, 16QAM, 25 PRBs, rv 1
     - 14,400
     - 2,529
     - 2,600
   * - K = 432, 64QAM, 20 PRBs, rv 3
     - 17,280
     - 2,883
     - 8,200
   * - eight users of K = 40, QPSK, 3 PRBs each and 4 for the last, rv 3
     - 7,200
     - 4,703
     - 8,200
   * - two blocks of K = 3,072, 16QAM, 25 PRBs, Q'_ACK and Q'_RI of 1,200, symbols one period apart
     - 9,600 data, 9,600 ACK/RI
     - 1,548 (release 1.1: 1,626)
     - 2,600
   * - K = 432, 64QAM, 20 PRBs, rv 3, Q'_ACK and Q'_RI of 960, symbols one period apart
     - 11,520 data, 11,520 ACK/RI
     - 2,200 (release 1.1: 2,508)
     - 8,200
   * - the 16QAM subframe above, symbols back to back
     - 9,600 data, 9,600 ACK/RI
     - 3,802 (release 1.1: 9,242)
     - 8,200
   * - the 64QAM subframe above, symbols back to back
     - 11,520 data, 11,520 ACK/RI
     - 3,995 (release 1.1: 10,012)
     - 8,200

Every legal subframe that we ran is collected well within one symbol period, with the symbols
back to back or one period apart, while ``uci_tready`` is high.

In revision D the data pass starts with symbol 11 (Release 1.10), and the legal subframes of
14,400 data LLRs that the review of release 1.9 found over the bound now meet it. The workload
run holds each to 2,600 cycles, with the symbols back to back and, for the small blocks, one
period apart as well (the same cycles):

.. list-table::
   :header-rows: 1

   * - subframe of 14,400 data LLRs, ``uci_tready`` high
     - release 1.9
     - revision D
   * - 64QAM on 12 PRBs (K = 432, rv 3, Q'_ACK 576, Q'_RI 96) and 16QAM on 12 PRBs (K = 168, rv 1,
       Q'_ACK 576, Q'_RI 576)
     - 2,708 (C1: 3,912)
     - 2,191
   * - the same users on 16 and 8 PRBs (Q'_ACK 768 and 384, Q'_RI 416 and 384)
     - 2,756 (C1: 4,175)
     - 2,314
   * - eight users: QPSK K = 40 on 2, 2 and 2 PRBs, 16QAM K = 168 on 2, 2 and 3, 64QAM K = 432
       on 5 and 5, rv 1 to 3, no ACK/RI
     - 3,187 (the same in C1)
     - 2,560
   * - three users: 64QAM K = 432 on 12 PRBs, 16QAM K = 168 on 5, QPSK K = 40 on 4, no ACK/RI
     - 2,965 (the same in C1)
     - 2,246

Small repeated blocks set the time of the rest. Revision D combines a user's only block in a
scratch region of the banks when it repeats its buffer often enough (Release 1.11 and Release
1.12) and takes the users in the order their blocks of symbol 11 arrive, so these subframes meet
the bound too, in every order of each symbol's blocks that the workload run sends (run r41,
both on the testbench of release 1.12; release 1.13's RTL takes the same cycles):

.. list-table::
   :header-rows: 1

   * - subframe of 14,400 data LLRs, ``uci_tready`` high
     - release 1.10
     - revision D
   * - four QPSK users of K = 40 on 3 PRBs each (rv 1, 2, 3, 1), 16QAM K = 168 on 1, 64QAM
       K = 432 on 12 (rv 3), user and descending order
     - 3,428 and 4,020
     - 1,959 and 1,887
   * - the eight users of small blocks above, descending order
     - 3,162
     - 1,908
   * - eight users: 64QAM K = 432 on 6 and 6 PRBs, QPSK K = 48 on 2, 2, 2 and 2, QPSK K = 96
       on 4, 16QAM K = 168 on 1, user, descending and shuffled order
     - 2,660 to 3,122
     - 2,020 to 2,077

These are measured bounds. The choice of which blocks to combine rests on counted costs of
blocks of 2, 4 and 14 rows without ACK/RI vectors, and blocks of five rows or more repeated two to
four times keep the column passes. A block of 20 rows or more keeps them at any repetition
(Release 1.13). No proof covers every legal mix and order of users.

When the streams are nearly full, the scratch region may not fit above the subframe's words. A
block of at most four rows repeated eight times or more then takes its region in words that the
row reader keeps free for it (Release 1.14). These subframes fill the streams:

.. list-table::
   :header-rows: 1

   * - subframe, symbols back to back, ``uci_tready`` high
     - release 1.13
     - revision D
   * - 14,400 data LLRs: 64QAM K = 6,016 on 8 and 5 PRBs beside QPSK K = 40 on 5 and 6 PRBs
       (1,020 of each stream's 1,024 words), user, descending and shuffled order, and the fixed
       order of blocks below on users 0, 5, 6 and 7
     - 2,726, 2,885, 2,785 and 2,917
     - 1,678, 1,410, 1,345 and 1,414
   * - 16QAM C = 2, K = 5,184 on 20 PRBs with Q'_ACK and Q'_RI of 960 beside 16QAM K = 168 on
       5 PRBs (886 words, the small block's region fits at the top)
     - 2,230
     - 2,228
   * - 14,400 data LLRs: 16QAM K = 2,880 on 5 PRBs, 64QAM K = 5,760 on 10 and K = 3,008 on 4 with
       ACK and RI vectors, and 16QAM K = 232 on 5 PRBs on user 7, whose block of eight rows keeps
       its column passes (1,002 words)
     - 1,942
     - 1,956

The fixed order gives each symbol's blocks in the order of users 0 6 7 5, 0 7 5 6, 0 5 6 7,
7 6 5 0, 5 7 0 6, 7 5 6 0, 0 5 7 6, 6 0 5 7, 7 0 5 6, 0 7 5 6, 0 5 7 6 and 6 7 5 0 (user 0 on
8 PRBs at rv 0, user 5 on 5 PRBs at rv 1, users 6 and 7 on 5 and 6 PRBs at rv 1, cell 394). The
workload run sends these as its subframes 30 to 32 and 36 to 38, each held to 2,600 cycles, and
``make test-revd-bench-release113`` requires 30 to 32 and 36 to miss that bound on release
1.13's copy. Subframes 33 and 34 are the one 16QAM user on 25 PRBs with a full ACK vector
(Q'_ACK of 1,200) at K = 1,024 and 1,184 (review finding AA5), held to 2,600 cycles. They took
2,671 and 2,808 cycles on release 1.12 and take 1,848 and 1,850 since the block is no longer
combined. ``make test-revd-bench-release112`` requires those two and subframes 30 to 32 to miss
2,600 cycles on release 1.12's copy. Subframe 35, the same user with K = 200 and the two ACK
symbols of one ACK bit, takes 1,194 cycles.

Review sweeps on release 1.14's copy ran 3,332 generated subframes, most of them above 872
words and 2,279 of exactly 14,400 data LLRs, and 14 fixed cases in five orders and two spacings
(140 runs). Every subframe but one was collected within 2,600 cycles, and those of exactly 14,400
data LLRs within 2,531 cycles (release 1.13: up to 2,853, five over the bound). The one, of 9,792
data LLRs with full ACK and RI vectors, took 2,715 cycles in descending order (2,700 on release
1.13), within its bound of one symbol period: 64QAM K = 2,432 on 2 PRBs, 16QAM K = 4,416 on 16
and K = 4,992 on 5, each with ACK and RI vectors, beside QPSK K = 80 on 2 PRBs.

Revision D's 16QAM subframe of K = 168 on 25 PRBs with a full ACK vector takes 1,991 cycles
against the 1,547 of release 1.10, because data reads now give way to the ACK/RI pass.

Each stays well within one symbol period. Backpressure adds to that: with
``uci_tready`` held low from symbol 10 until the last beat the 16QAM subframe took 4,511 cycles,
and held low for 3,000 cycles past the last beat, 5,983 cycles, the worst figure of any run.

Subframes outside the standard
------------------------------

A configuration that the registers accept but no LTE transport format gives can take longer
than one symbol period. Four K = 40 blocks in one allocation of 18,144 LLRs (64QAM, 21 PRBs)
take 11,460 cycles in the unit test of bit collection. Such a subframe is abandoned with
``OVERRUN`` when the next subframe's first beat comes, and the next subframe is collected
intact. The ``corners`` run checks this at the ports, and the unit test checks that the banks
are cleared without a hand-over.

Full ACK/RI vectors
-------------------

In release 1.1 the ACK/RI pass of full vectors outlasted a symbol period (9,934 cycles after
symbol 10 for Q'_ACK and Q'_RI of 1,200 on 16QAM), so these subframes met their bound only if
symbol 11 came one symbol period after symbol 10. Release 1.2's pass ends 3,016 and 2,897
cycles after symbol 10 when nothing holds it, and the condition is gone (review finding R24,
run r17). With the symbols back to back the pass waits while the data pass reads, so its last
beat leaves 4,692 cycles after symbol 10 on 16QAM and 5,065 on 64QAM in revisions A to C1. In
revision D the pass reads during the data pass, and the ``uci_burst`` run's figure falls from
3,995 to 2,896 cycles, and to 2,611 with release 1.10's window rule for long data rows.

RTL freeze
==========

The RTL is frozen again at commit b7b999d, the last commit that changed ``rtl/``, with ``LANES`` = 8.
It differs from the first freeze (commit 22a54f6) only where review findings R22 and R23 asked:
every array read stays in range, and bit collection's stage registers are packed arrays.
From here on an RTL change needs a reason from a report, a review or a failing test, and goes
through the review table. Release 1.2's RTL is b7b999d with the patch ``eco/rdm_uci.patch``,
which ``make`` applies to a copy; its reason is the failing ``uci_burst`` test (R24). Release 1.3's
adds ``eco/rdm_id.patch`` after it, whose reason is review finding R42.

Power recovery
==============

Release 1.5 implements revision C again from a power copy of the RTL. ``make power-src`` applies
``eco/rdm_power.patch`` after ``eco/rdm_uci.patch`` and ``eco/rdm_id.patch`` to a copy in
``build/power/src``, which ``designs/rdm_power.json`` describes for sign-off. The copy keeps every
port, latency and function of release 1.3's RTL, and the ID stays 0x5244_4D02. What changes is
when registers load. In release 1.4 about 2,300 register bits loaded in every cycle a value that
nothing read, most of them in the SRAM wrappers (run r22). They now hold instead, behind new clock
gates or behind enables that synthesis turns into gates, and the configuration registers no longer
see the AHB write data outside a write.

SRAM wrappers
-------------

Each of the nine wrappers gains an input ``scan_en``, driven from the top's port, and two clock
gates. The request register ``req_launch`` still loads at every falling edge, so it returns to 0
after an access. The write enable, address, data and mask launch registers load at a falling edge
only when ``req`` is 1. Their gate runs on the inverted clock (``clock_n``). The gate cell latches
its enable while its clock input is low, which on the inverted clock is the high half of the
cycle, so it takes the request launched at the rising edge and passes the falling edge that
follows. A gate on the true clock would latch the request a cycle late, and a lone write after an
idle cycle would reach the macro with the address and data of the cycle before. The request's path
into the gate is half a period long and is timed as such. For timing, the launch registers stay
falling-edge registers of ``core_clk`` through the inverter.

The output register ``rdata`` loads at a rising edge only when the macro read at the rising edge
before. ``read_done``, a free-running copy of ``read_enable``, opens its gate. Between reads it
holds the value that release 1.4 loaded again in every cycle, because the macro changes
``A_DOUT`` only in a read and the wrapper holds ``A_REN`` low on writes. Its consumers do read it
while it holds: the store returns words 3 to 5 of a row straight from these registers, and the row
reader may take a row late. A decoder read still runs as before. The port samples the address at
edge n, the launch registers load at the falling edge after it, the macro reads at n + 1,
``rdata`` loads at n + 2 and the port's output registers at n + 3.

In scan shift (``scan_en`` = 1) both gates are open, and in test mode the macro is never enabled,
as before.

Clock gates
-----------

The patch adds eighteen gates and narrows the enable of one. Every gate is an ``rdm_clock_gate``.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
     - test enable
   * - ``u_store0`` to ``u_store2``, ``u_bank_s0`` to ``u_bank_q1``: ``u_launch_gate``
     - ``clock_n``, the wrapper's ``clk`` inverted
     - ``req``
     - ``scan_en``
   * - the same nine wrappers: ``u_read_gate``
     - ``clk``
     - ``read_done``
     - ``scan_en``
   * - ``u_bit_collect.u_walker.u_pipe_gate`` (was ``advance``)
     - ``clk``
     - ``advance`` and not ``idle``
     - ``scan_en``

The segment walker's pipeline gate opened on ``advance``, which is true whenever no segment
waits, so the pipeline was clocked in 88% of the workload's cycles (run r22) although the walker
only runs while a code block is collected. Its enable now also needs the walker not idle. ``idle``
is ``idle_seen`` with neither ``start`` nor ``stop`` present, and ``idle_seen`` is a register set
when, at the edge before, the walker was not running, its pipeline was empty and neither
``start`` nor ``stop`` was present and the reset had ended an edge before (``reset_seen``). The
term is therefore false in reset and in the first cycle after it, while a start or stop is present
and in the cycle after each. The pipeline's valid bits and ``running`` stay on the free
clock, so the gate stops no clock that a reset or a stop needs.

Registers that hold
-------------------

The table lists every register whose next state the patch changes, under the names that the
synthesized netlist gives them (``*`` stands for any characters but a dot), 3,099 bits in
all, with the eleven new registers. Where a register holds, the value it no longer loads is unread,
or for ``rdata`` equal to the one it holds. ``make power-register-diff`` compares the power copy's
synthesized netlist with the ID copy's register by register, each clock gate read as the enable of
its registers, and fails unless the registers that differ are exactly these.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loads when
     - what it no longer loads is unread because
   * - ``u_store*.we_launch``
     - 1 a wrapper, 3
     - a falling edge with ``req`` = 1
     - ``req_launch`` is 0 until the next falling edge, so ``A_MEN``, ``A_WEN`` and ``A_REN`` are low and the macro takes none of them at the rising edge
   * - ``u_store*.addr_launch``
     - 9 a wrapper, 27
     - a falling edge with ``req`` = 1
     - as ``we_launch``
   * - ``u_store*.wdata_launch``
     - 60 a wrapper, 180
     - a falling edge with ``req`` = 1
     - as ``we_launch``
   * - ``u_store*.wmask_launch``
     - 60 a wrapper, 180
     - a falling edge with ``req`` = 1
     - as ``we_launch``
   * - ``u_store*.rdata``
     - 60 a wrapper, 180
     - a rising edge with ``read_done`` = 1 (``A_MEN`` and ``A_REN`` were high at the rising edge before)
     - unchanged: after the first read ``rdata`` equals ``A_DOUT[59:0]`` at every rising edge with ``read_done`` = 0, because ``A_DOUT`` changes only at an edge with ``A_MEN`` and ``A_REN`` high
   * - ``u_store*.read_done``
     - 1 a wrapper, 3
     - every rising edge (new register, the output gate's enable)
     - no earlier value: the register is new
   * - ``u_bank_*.we_launch``
     - 1 a wrapper, 6
     - a falling edge with ``req`` = 1
     - ``req_launch`` is 0 until the next falling edge, so ``A_MEN``, ``A_WEN`` and ``A_REN`` are low and the macro takes none of them at the rising edge
   * - ``u_bank_*.addr_launch``
     - 9 a wrapper, 54
     - a falling edge with ``req`` = 1
     - as ``we_launch``
   * - ``u_bank_*.wdata_launch``
     - 60 a wrapper, 360
     - a falling edge with ``req`` = 1
     - as ``we_launch``
   * - ``u_bank_*.wmask_launch``
     - 60 a wrapper, 360
     - a falling edge with ``req`` = 1
     - as ``we_launch``
   * - ``u_bank_*.rdata``
     - 60 a wrapper, 360
     - a rising edge with ``read_done`` = 1 (``A_MEN`` and ``A_REN`` were high at the rising edge before)
     - unchanged: after the first read ``rdata`` equals ``A_DOUT[59:0]`` at every rising edge with ``read_done`` = 0, because ``A_DOUT`` changes only at an edge with ``A_MEN`` and ``A_REN`` high
   * - ``u_bank_*.read_done``
     - 1 a wrapper, 6
     - every rising edge (new register, the output gate's enable)
     - no earlier value: the register is new
   * - ``u_store.sram_addr``
     - 27
     - ``second``, ``take_rd`` or ``take_wr``
     - ``sram_req`` is 0 in the next cycle and that cycle is no second cycle, so neither a wrapper nor the second cycle's increment reads it before it loads again
   * - ``u_store.sram_wdata``
     - 15 (bits 0 to 4, 60 to 64 and 120 to 124, the registers ``sram_llr``)
     - ``second``, ``take_rd`` or ``take_wr``
     - as ``u_store.sram_addr``
   * - ``u_store.slot_mask``
     - 12
     - ``take_rd`` or ``take_wr`` (it held in second cycles already)
     - as ``u_store.sram_addr``
   * - ``u_lane_xbar.g_stream[*].u_writer.addr``
     - 18 a writer (9 a bank), 54
     - for bank b, ``clear`` or ``access[b]``, the request that ``req[b]`` takes at the same edge
     - ``req[b]`` is 0 in the next cycle, so the bank takes no access from the writer. While the decoder port owns the banks it drives its own address.
   * - ``u_lane_xbar.g_stream[*].u_writer.wdata``
     - 60 a writer, 180
     - ``clear``, ``access[0]`` or ``access[1]``
     - neither bank of the stream is requested by the writer in the next cycle. A decoder read launches the held word, but with ``A_WEN`` low, so the macro ignores ``A_DIN`` and ``A_BM``.
   * - ``u_lane_xbar.g_stream[*].u_writer.wmask``
     - 12 a writer, 36
     - as ``wdata``
     - as ``wdata``
   * - ``u_row_reader.gather``
     - 95
     - ``push`` or ``take_group`` (it held in an abandon already)
     - without a push or a take a load changes only the entries at and above ``gather_fill``. The next load replaces them from the new chunk before any of them counts, and the lanes of ``dp_llr`` at and above ``dp_count``, the only place they show, are never written to a bank.
   * - ``u_ctrl.eval_first``
     - 1
     - ``walk_active``
     - ``eval_valid`` is 0 in the next cycle, and the check's last stage loads from the ``eval_*`` registers only while ``eval_valid`` is 1
   * - ``u_ctrl.eval_last``
     - 1
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_en``
     - 1
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_nprb``
     - 5
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_mod``
     - 2
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_q_ack``
     - 11
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_q_ri``
     - 11
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_c``
     - 3
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_c_minus``
     - 3
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_f``
     - 6
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.eval_k``
     - 13
     - ``walk_active``
     - as ``u_ctrl.eval_first``
   * - ``u_ctrl.sum_first``
     - 1
     - ``eval_valid``
     - ``sum_valid`` is 0 in the next cycle, and ``store_sum``, ``stream_sum``, ``check_stop``, ``check_ok`` and the store-base gate use the ``sum_*`` registers only while ``sum_valid`` is 1
   * - ``u_ctrl.sum_last``
     - 1
     - ``eval_valid``
     - as ``u_ctrl.sum_first``
   * - ``u_ctrl.sum_en``
     - 1
     - ``eval_valid``
     - as ``u_ctrl.sum_first``
   * - ``u_ctrl.sum_wrong``
     - 1
     - ``eval_valid``
     - as ``u_ctrl.sum_first``
   * - ``u_ctrl.sum_user_words``
     - 11
     - ``eval_valid``
     - as ``u_ctrl.sum_first``
   * - ``u_ctrl.sum_block_words``
     - 10
     - ``eval_valid``
     - as ``u_ctrl.sum_first``
   * - ``u_bit_collect.u_walker.s1_last``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - with ``idle`` = 1 the walker is not running and ``stage_valid`` is 0 and stays 0 at the edge. Each stage's registers are read only while its valid bit is set, and the last stage's only while ``seg_valid`` is 1.
   * - ``u_bit_collect.u_walker.s1_null_a``
     - 2
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s1_null_b``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s1_parity``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s1_repeat``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s1_slots_product``
     - 9
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s1_words_product``
     - 9
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_end_a``
     - 4
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_end_b``
     - 4
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_last``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_null_a``
     - 2
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_null_b``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_parity``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_repeat``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_start_a``
     - 4
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_start_b``
     - 4
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_third_end_a``
     - 2
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_third_end_b``
     - 2
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_third_start_a``
     - 6
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_third_start_b``
     - 6
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s2_words_product``
     - 9
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s3_last``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s3_tail_a``
     - 8
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.s3_tail_b``
     - 8
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_count_a``
     - 8
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_count_b``
     - 8
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_head``
     - 2
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_parity``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_repeat``
     - 1
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_slot_a``
     - 4
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_slot_b``
     - 4
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_word_a``
     - 10
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.seg_word_b``
     - 10
     - ``advance`` and not ``idle`` (the pipeline gate)
     - as ``u_bit_collect.u_walker.s1_last``
   * - ``u_bit_collect.u_walker.idle_seen``
     - 1
     - every rising edge (new register, the idle term)
     - no earlier value: the register is new
   * - ``u_bit_collect.u_walker.reset_seen``
     - 1
     - every rising edge (new register, set at the first edge after reset)
     - no earlier value: the register is new
   * - ``u_ahb_regs.g_user[*].rnti``
     - 128
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - its gate passes an edge only in a write's data phase, where ``write_fire`` is 1 and ``write_data`` equals ``hwdata``. The comparison reads the gate's latched enable as the load condition and cannot see that implication, so it reports the register; the value it would load otherwise is never taken.
   * - ``u_ahb_regs.g_user[*].rv``
     - 16
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].mod``
     - 16
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].nprb``
     - 40
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].ack_kind``
     - 16
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].q_ack``
     - 88
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].ri_kind``
     - 16
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].q_ri``
     - 88
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].c_minus``
     - 24
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].c``
     - 24
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].k_plus``
     - 104
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].f``
     - 48
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.g_user[*].k_minus``
     - 104
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.reg_subframe``
     - 4
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.reg_cell_id``
     - 9
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.reg_user_en``
     - 8
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``
   * - ``u_ahb_regs.irq_enable``
     - 8
     - as in release 1.4, an edge that its write gate passes, now from ``write_data`` (``hwdata`` ANDed with ``write_fire``)
     - as ``u_ahb_regs.g_user[*].rnti``

The patch adds eleven registers, ``read_done`` in each wrapper and ``idle_seen`` and
``reset_seen`` in the walker. The walker's two are reset. ``read_done`` has no reset and is known
from the third clock edge in reset on, since it follows the falling-edge ``req_launch``, which
follows ``req``.

Configuration registers and read data
-------------------------------------

The bus may drive any value on ``hwdata`` in any cycle. The configuration registers (cell, user
enable, interrupt enable and the six registers of each user) therefore take their D inputs from
``hwdata`` ANDed with ``write_fire``, the data phase of a write, so their D pins stay at 0 between
writes. Each of these registers loads only in a write's data phase or in reset, so the value it
holds is unchanged. They are in the table all the same, because the register comparison reads the
write gate's latched enable and cannot prove that it implies ``write_fire``. The read data register
``hrdata`` now loads only with a read transfer or while it is not zero. Otherwise it loaded zero
into zero, so its next state is unchanged and the comparison proves it. The fabric domain takes no
term from the core domain.

Registers that already had an enable of their own in release 1.4 (the row reader's sent row and
room counters, the input sample and bit collection's counters among them) are left to synthesis
clock gating. No store or bank read is issued whose word no consumer takes, apart from reads that
an abandon or a reset cuts off.

Synthesis clock gating
----------------------

Synthesis turns the remaining enables into clock gates of the same cell, ``sg13g2_slgcp_1``, and
the synthesis script joins each inferred gate's test enable to ``scan_en``, as the RTL's gates
have it. A set of registers gets a gate when at least eight bits share its enable, up to 64 bits
behind one gate, and never behind one of the RTL's own gates, so no clock passes two gates in
series. The power copy has 135 inferred gates. Smaller sets keep their multiplexers: with four
bits as the floor, 199 gates of four to seven bits each became a group of the clock tree with a
leaf buffer and balancing cells of its own, and the first layout's cell area came to 1,014,128
um2 against the 1,010,710 um2 allowed (run r24). The delay limits of the reset ports are taken
off for synthesis alone, since every enable behind them would otherwise keep its multiplexer.

Clock tree
----------

Revision C's tree is built as in release 1.4 (section The tree as built), with the same trunk,
spines, regions and rule for copies of wide gates. The leaf fanout stays at eight, because the
kit's Liberty sets a fanout limit of 8 that sign-off applies to clock nets too. Three things are
new.

Each SRAM branch now holds two gates: the launch gate behind the branch's inverter and the read
gate beside the macro. Each is a tree of its own below the branch's root. The pins that hang on
the branch's own nets, the macro's clock pin and the free-running ``req_launch`` and
``read_done``, would arrive a gate and two levels ahead of the gated registers, about 0.5 ns at
the slow corner. They get delay cells (``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` or a
``buf_2``, the slowest whose step fits the gap) until they are within 0.1 ns of the latest gated
group. The same choice balances the groups under each region, where most gaps are under 0.3 ns
and mostly take ``buf_2`` steps (run r24).

The trim on the extracted wires takes an SRAM branch as one group. It traces the branch's sinks
through its gates and delay cells, and a gate inside a branch is not trimmed as a group of its
own. The first sign-off of the power copy failed the port-register skew (1.010 ns against 0.5 ns)
because the trim had taken the inverter's loads, a delay cell and the launch gate's clock pin,
for its sinks and put ten buffers in front of each branch (run r24).

The expected insertion delay was derived from release 1.4's arrivals (run r22). There the launch
registers were the earliest groups, at 1.97 ns, and the latest register arrived at 2.25 ns. The
launch gate with its drive buffer adds about 0.3 ns to the launch groups, and the delay cells
bring each branch's own pins to them, so the SRAM branches become the latest groups, at about 2.3
ns, and the balancing lifts the rest of each region toward them. The derivation gave 2.3 to 2.4
ns, which misses the 2.2 ns aim and keeps the 2.7 ns limit. As built the insertion delay is 2.347
ns and the skew 0.281 ns at the slow corner, and 1.184 ns and 0.267 ns at the fast one (run
r25). The latest register at the slow corner is ``u_llr_in.b_valid``, and at the fast corner a
launch register, ``u_bank_s0.wmask_launch[7]``. A layout of the same netlist with other pin
positions read 2.529 ns with a launch register latest (run r24), so the figure moves by about
0.2 ns between placements.

Release 1.6: revision C1 in metal alone
=======================================

Software that services ``DONE`` late cannot tell from ``IRQ_STATUS`` whether it missed a
subframe, because an event that repeats before its bit is cleared is counted once. Release 1.6
adds ``DONE_LOST`` (bit 8 of ``IRQ_STATUS``) and its enable (bit 8 of ``IRQ_ENABLE``), and sets
the ID's revision byte to 0x03 (Crossfield-RDM interface, sections Registers and Status bits).
The change goes into release 1.5's routed revision C on its spare cells, in metal alone, and
the result is revision C1. Revisions A, B and C stay as released and rebuild to their hashes
(run r26 for revision C).

The RTL
-------

``make revc1-src`` applies ``eco/rdm_lost.patch`` after the power patch to a copy in
``build/revc1/src``, which ``designs/rdm_revc1.json`` describes. That description is the power
copy's with the copy's paths, so C1 is judged by the bench and settings that signed off revision
C. In ``rdm_ahb_regs`` the status, clear, set and enable vectors grow to nine bits:

.. code-block:: systemverilog

   assign irq_status_set[8] = irq_status_set[0] & irq_status[0] & ~irq_status_clear[0];
   assign irq_status_next = (irq_status & ~irq_status_clear) | irq_status_set;

The status register keeps its form, so bit 8 is set over a clear in the same cycle and a read
returns its next state, like the other bits. ``irq`` takes bit 8 through the same reduction.
``IRQ_ENABLE`` loads bit 8 with the other eight on its gated clock, and the read bypass mask of
``IRQ_ENABLE`` becomes 0x1FF. Both new registers are reset by the fabric reset alone.

The patch also carries the testbench's part, so that the locked bench checks the new bits. It
adds the ``done_lost`` case (a run of its own, ``+test=done_lost``, which the ``ahb`` run also
calls because sign-off's design description holds at most twelve runs and the power copy's holds
twelve), and it changes only these existing bench lines:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - line, before and after
     - reason
   * - ``tb/rdm_model_pkg.sv``: ``ID_VALUE = 32'h5244_4D02`` becomes ``4D03``
     - the ID's revision
   * - ``tb/rdm_model_pkg.sv``: the ``IRQ_ENABLE`` write mask ``32'h0000_00FF`` becomes ``01FF``
     - the enable register has nine bits
   * - ``tb/rdm_tb.sv``: ``bit [7:0] shadow_irq_enable = 8'h0`` becomes ``[8:0]``, ``9'h0``
     - the model's copy of ``IRQ_ENABLE``
   * - ``tb/rdm_tb.sv``: ``bit [7:0] status_allowed = 8'h0`` becomes ``[8:0]``, ``9'h0``
     - the status bits that a read may show
   * - ``tb/rdm_tb.sv``: ``return {24'h0, shadow_irq_enable}`` becomes ``{23'h0, ...}``
     - the expected ``IRQ_ENABLE`` read
   * - ``tb/rdm_tb.sv``: ``shadow_irq_enable = data[7:0]`` becomes ``data[8:0]``
     - the model takes bit 8 of a write
   * - ``tb/rdm_tb.sv``: the ``IRQ_STATUS`` read check on ``data[31:8]`` and ``data[7:0]`` becomes one on ``[31:9]`` and ``[8:0]``
     - the check covers nine bits and stays as strict
   * - ``tb/rdm_tb.sv``, ``clear_status``: ``32'hFF`` becomes ``32'h1FF``
     - clearing every status bit now clears nine

Two lines are added to the status model's expectations: once a second ``DONE`` may arrive while
``DONE`` may still be set, ``DONE_LOST`` is allowed in a read. Only the ``done_lost`` case, in its
own run and in the ``ahb`` run, checks the bit's exact value. In the copy's unit benches, the AHB
slave's bench changes its two ID expectations and its ``IRQ_ENABLE`` mask, and the top's its ID
expectation. The four-state check only gains lines (it reads both registers after reset and
enables bit 8 into ``irq``). ``tests/lost`` holds a unit bench of the AHB slave for the
same-cycle cases (a ``DONE`` in the cycle that a write of 1 to bit 0 completes, ``DONE_LOST`` set
in the cycle that its own clear completes, a read in the set cycle, the enable bit through the
bypass, and each reset alone).

The metal-only change
---------------------

The change is written out by hand in ``flow/rdm_revc1/change.json``: the spare cells that it
uses, and for each pin the existing net that it joins or a new net. ``scripts/eco_change.py``
applies it to revision C's final netlist and proves it against the C1 copy's synthesis. It first
finds the registers whose next state the C1 copy changes against the power copy's synthesis, by
random simulation and then by the SMT solver z3 on every register whose cone differs in
structure, with a register behind a clock gate taken as loading when the gate's enable is high.
These are the D inputs of ``hrdata[0]``, ``hrdata[8]`` and ``irq``, and the two new registers.
It then proves the next state of each of the five on the changed layout equal to the synthesis,
and checks that the change touches no other register input. The existing nets were found by
function on revision C's netlist (the ID read select, the bypass hit, the status read selects,
the write data of bit 8, the DONE event and its clear). Every new load joins a net with room
under the Liberty's fanout limit of 8, measured on the exact net, and the script fails on a net
over it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - register input
     - form
     - spares (``hrdata`` cluster)
   * - ``DONE_LOST`` (``spare_hrdata_sdfrbpq_1_0``)
     - hold unless cleared, or set by a DONE that finds bit 0 set and not cleared
     - ``nand2`` (clear of bit 8), ``nand4`` (set), two ``nand2`` (hold, next state)
   * - ``IRQ_ENABLE[8]`` (``spare_hrdata_sdfrbpq_1_1``)
     - free-running clock, load enable from the ``irq_enable`` gate's existing enable net
     - ``mux2``
   * - ``irq``
     - at the cone's depth: the ``a22oi`` of bits 0 and 1 ahead of the last ``nand4`` rebuilt
       with ``DONE_LOST & enable`` as a fifth input
     - ``a221oi``, ``and2``
   * - ``hrdata[0]``
     - after the hold and bypass term of the last gate, which has 2.3 ns of slack: that term and
       not the ID read select
     - ``and2``
   * - ``hrdata[8]``
     - after the old gate: the old D or the status and enable reads (through the bypass)
     - ``a22oi``, ``nand3``, ``o21ai``, ``or2``, ``buf_8``

The ``hrdata`` cluster stands 96 to 120 um from the ``hrdata`` registers, so every form pays for
two long wires. ``hrdata[8]`` was tried first at the cone's depth, with a spare ``a21oi`` in place
of the last ``a21o`` fed by its inputs: the old ``nand3_1`` that drives one of them then drove the
100 um branch and the path lost 1.2 ns (+0.137 ns, below the go figure of +0.2 ns). The term went
after the old gate instead, first through an ``or2`` alone (+0.583 ns), then with the cluster's
``buf_8`` driving the wire back to the register (+0.602 ns on the round's gate in the final
layout). An ``or2`` next to a spare flip-flop left a Metal1 spacing error that the router could
not clear, so one ``o21ai`` took the function of that ``or2`` and the ``nand2`` after it.

A metal change keeps the masks from Via3 up, so a pin may move only off a net whose wires stay
below Via3, since that net is drawn again. The first layouts moved ``irq``'s D pin and the chain
pin after ``hrdata[19]``, and both old nets lost Metal4 and Metal5 wires. So ``irq`` takes its
term ahead of the last gate, whose input net runs on Metal2, and the chain is cut where a net
without upper wires joins two registers.

The spare flip-flops are connected by the rule of section Spare cells: the clock from the
free-running ``fab_clk`` leaf ``clk_fab_clk_registers_L1_8`` (4 sinks, 6 after), the reset from
``rst__01421__L3_1`` (the leaves near the cluster carry 8 each; a net above them serves, since the
reset is static), ``SCE`` from ``scan_scan_en_L2_8``, and the scan pins threaded into the fabric
chain between ``irq_status[6]`` and ``irq_status[5]``, which share that leaf:
``irq_status[6]`` to ``DONE_LOST`` to ``IRQ_ENABLE[8]`` to ``irq_status[5]``. That chain grows by
two. The clock tree keeps every cell, and the two flip-flops are its only new sinks.

``flow/rdm_revc1/patch.tcl`` connects the spares, cuts their tie nets (the tie cells stay with their
outputs open), moves the four register and gate inputs onto their new nets and removes the net of
``irq``'s old ``a22oi``, whose output is left open. ``flow/rdm_revc1/route.tcl`` routes the 37
changed nets with every other net held, and their wiring is spliced into the DEF. A net that only
gains a load keeps its wires and gains a branch. The router tapped the Metal4 and Metal5 wires of
such nets with new vias and redrew some of them, whatever layers the nets were given, so the
session keeps Via3 and Via4 out of a box 150 um round the change, with a hole round each via
already there, and fails unless every routed net's wires above Metal3 come out as they went in.
The change therefore redraws Metal1, Via1, Metal2, Via2 and Metal3 alone.

Revision D: revision B's drop-in with the power recovery
========================================================

The main chip's top level carries revision B, which draws 34.0 mW at the sustained workload,
8.17 mW of it in the clock tree (release 1.3, run r19). Revision D takes its place at the next
tape-out. Its function is revision C1's, the frozen RTL with the ACK/RI, ID, power and
``DONE_LOST`` patches (``build/revc1/src``, described by ``designs/rdm_revc1.json``, ID
0x5244_4D03), with release 1.9's two mends in its own copy (``build/revd/src``, section Release
1.9). The power patch adds eighteen clock gates and changes when 3,099 register bits
load (Power recovery), which revision B's frozen clock tree and its 5% limit cannot take and no
metal change can make. Revision D is therefore a new implementation, as revision C was, and
revisions A, B, C and C1 stay as released and rebuild to their hashes.

The top level must be able to put revision D where revision B is without moving a wire. So
revision D has revision B's die, every signal pin at revision B's layer and rectangle, revision
B's pin order and revision B's supply straps, and its abstract is compared with revision B's pin
by pin and strap by strap. The budgets are revision B's: 4.3 ns each way at the decoder port and
the block's budgets at the other ports (Timing budgets). Revision D must draw at most 20.4 mW at
the workload and use at most revision A's delivered cell area, 1,009,786 um2, so that no area is
bought for power. ``mk/revd.mk`` builds it into ``build/revd`` with the settings, floorplan,
placement, spare and clock scripts of ``flow/rdm_revd``.

Floorplan
---------

The floorplan is revision A's (Floorplan) with revision B's pins. ``flow/rdm_revd/setup.tcl``
reads revision A's settings first and changes the pins, the decoder port's output registers,
the spares, the clock tree and the timing ECO, so the core, the rows, the SRAM array, the halos,
the keep-outs and the grid are revision A's.

.. list-table::
   :header-rows: 1

   * - item
     - size, or place in core coordinates (um)
   * - die, core
     - die 4,314.24 x 1,096.20, core 4,294.08 x 1,073.52 (284 rows), offset 10.08 and 11.34
   * - SRAM columns
     - x 930.24, 1,754.72 and 2,579.20, each 784.48 wide, 40 um apart
   * - store row, R0, pins down (``u_store0`` to ``u_store2``)
     - y 865.62 to 1,056.96
   * - upper band
     - y 675.18 to 865.62 (190.44)
   * - bank row 1, R0, pins down (``u_bank_s0``, ``u_bank_p0``, ``u_bank_q0``)
     - y 483.84 to 675.18
   * - lower channel
     - y 206.46 to 483.84 (277.38)
   * - bank row 2, MX, pins up (``u_bank_s1``, ``u_bank_p1``, ``u_bank_q1``)
     - y 15.12 to 206.46
   * - halo round every SRAM
     - 10

Every one of the 360 signal pins is placed at the layer and rectangle that revision B's abstract
gives it. The floorplan reads them from ``doc/pins_revB_lef.csv``, the table that
``scripts/lef_pins.py`` wrote from release 1.3's revision B abstract. It fails when the table
and the netlist name different ports, when a port has two shapes, and when the decoder pins from
west to east are not in revision B's order (``doc/pins_revB.csv``). The abstract gives these
places, in die coordinates:

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layer
     - pins
     - place (um)
   * - ``llr_*``
     - north, Metal4
     - 30
     - x 3,384.38 to 3,412.42
   * - ``core_clk``, ``core_rst_n``
     - north, Metal4
     - 2
     - x 1,760.06 and 1,729.34, in the gap between ``u_store0`` and ``u_store1``
   * - ``uci_*``
     - east, Metal3
     - 28
     - y 652.16 to 852.28
   * - ``dec_*``
     - south, Metal4
     - 193
     - x 3,385.34 to 3,569.86, 0.96 um apart, ``dec_release`` first and ``dec_rd_addr[0]`` last
   * - ``h*``, ``irq``
     - west, Metal3
     - 87
     - y 331.28 to 1,041.28
   * - ``fab_clk``, ``fab_rst_n``, ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - west, Metal3
     - 20
     - y 51.56 to 301.24

.. code-block:: text

             west end          SRAM array (die x 940 to 3,374)   east end
              core_clk, core_rst_n v                        v llr_*
   north  +------------+-----------+-----------+-----------+------------------+
          |            | u_store0  | u_store1  | u_store2  |                  |
          |  AHB slave |upper band: store ports, row reader| LLR in,          |
   west:  |  register  | u_bank_s0 | u_bank_p0 | u_bank_q0 | descrambler,     | east:
   h*,irq |  file      |lower channel: crossbar, bank ports| bit collection   | uci_*
   fab_clk|            |and decoder port request registers |                  |
   test   |            | u_bank_s1 | u_bank_p1 | u_bank_q1 +---------+        |
          |            |           |           |           | dec out |        |
   south  +------------+-----------+-----------+-----------+---------+--------+
                                                            ^ dec_*

The drawing gives the plan from the data flow. In the placed layout (run r31) the descrambler
went to the west end, beside the AHB slave whose configuration it reads, and the LLR input
registers to the upper band, while the bit collection and the row reader took the east end.

The array stays where revision A put it, because revision B's pins leave it no room. The table
gives the pins that lie nearest the SRAMs, with the SRAMs' edges in die coordinates.

.. list-table::
   :header-rows: 1

   * - pin
     - x (um)
     - nearest SRAM or halo
     - distance (um)
   * - ``core_rst_n``
     - 1,729.34 to 1,729.54
     - ``u_store0``, east edge at 1,724.80
     - 4.54
   * - ``core_clk``
     - 1,760.06 to 1,760.26
     - ``u_store1``, west edge at 1,764.80
     - 4.54
   * - ``llr_tdata[0]``
     - 3,384.38 to 3,384.58
     - halo of ``u_store2``, to 3,383.76
     - 0.62 (0.72 to the pin's centre)
   * - ``dec_release``, the first decoder pin
     - 3,385.34 to 3,385.54
     - halo of ``u_bank_q1``, to 3,383.76
     - 1.58 (1.68 to the pin's centre)

A shift of more than 4.54 um either way puts ``core_clk`` or ``core_rst_n`` above an SRAM, which
blocks Metal1 to Metal4 under the pin, so its wire could no longer run straight down the gap.
A shift east of more than 0.62 um puts ``llr_tdata[0]`` into the halo of ``u_store2``, which
revision A's LLR window and the south window kept for revision B were drawn to clear, and
1.58 um puts the first decoder pin into the halo of ``u_bank_q1``. No shift within these bounds
would shorten a port's wire by anything that matters. Mirroring does not help either. The array
is centred to within 0.16 um, so its mirror image east to west lands on revision A's places,
but it only changes which column holds which store and stream. Every decoder read takes a word
from a bank of each stream, so the farthest bank from the port stays in the west column
whatever stream it holds, and the longest wire stays as long. A mirror north to south would put
the store row by the decoder pins and the banks by the LLR pins, against the data flow.

Decoder port
------------

The decoder port has a fixed latency (Crossfield-RDM interface, section Decoder read port). An
address that the port samples at edge n is loaded into the banks' falling-edge launch registers
at the falling edge after it, the SRAMs read at n + 1, the wrappers capture the words in
``rdata`` at n + 2, and the output registers drive them at n + 3. The loader therefore samples
the words five edges after it drives the address.

The port's input registers (``address`` and ``read`` in ``rdm_dec_port``) stay the request
registers in the lower channel in front of the banks, as in revisions A and B. A register at the
port's window ahead of them would add a stage. An address driven at edge 0 would then be taken
at edges 1 and 2, launched at 2.5, read at 3, captured in ``rdata`` at 4 and in the output
register at 5, one edge past the loader's fixed latency. Without the added stage, the register
at the window would itself feed the west column's launch registers and launch gates over about
2.5 mm in half a period (review findings R51 and W1). The long wires therefore stay on the input
pin paths, which have 8.695 - 4.3 - 0.26 = 4.135 ns inside the block for about 2 mm of wire.
Revision B closed its decoder pin paths at 4.3 ns with +1.335 ns at worst on sign-off's
parasitics (run r12).

In revision B the 180 output registers (``dec_rd_sys``, ``dec_rd_par1`` and ``dec_rd_par2``)
stayed where revision A had put them, in the lower channel about 1.8 mm west of the port's
window, so the long wire lay on the output pin paths. Revision D places them beside the window
instead. ``flow/rdm_revd/floorplan.tcl`` puts them in the rows along the south edge from the
port's west pin eastwards over 360 um, in columns by pin order, before global placement, and
fixes them there. The script takes as many rows as the registers need at 55% fill and fails if
that is more than 16. The 180 scan flops (``sdfrbpq_1``, 16.8 um wide) need all 16 rows, which
makes a block of 360 x 60.5 um east of the array's halo, in 12 columns 30 um apart. The long
wire then falls on the full-cycle path from the banks' ``rdata`` registers through the read
multiplexer, where each stream's word parity selects one of its two banks, into the output
registers. That path has a whole period, and the output pin paths become short. Global placement
draws the read multiplexers towards the fixed registers.

The output registers' clock gate, ``u_dec_port.u_out_gate``, was one of the three wide gates
that set revision A's insertion delay (run r14). With all its registers in that block it is no
longer wide and needs no copies.

Trial placement
---------------

Before the first tree a trial placement (``make revd-trial``, run r31) times the port's paths
and the half-period paths at the slow corner with ideal clocks, on the placement's estimate and
on the global route, and gives the longest net on each kind of path. The table gives the global
route's figures.

.. list-table::
   :header-rows: 1

   * - paths
     - time inside the block (slow corner)
     - longest net (um)
     - worst slack (ns)
   * - decoder port inputs into the request registers
     - 4.135 ns
     - 1,424
     - +1.729
   * - output registers to the decoder port outputs
     - 4.135 ns
     - 1,020
     - +2.293
   * - banks' ``rdata`` through the read multiplexer into the output registers
     - one period, 8.695 - 0.26 = 8.435 ns
     - 2,029
     - +4.800
   * - request registers into the falling-edge launch registers
     - half a period, 4.35 - 0.26 = 4.09 ns
     - 134
     - +1.963
   * - requests into the launch gates on the inverted clock
     - half a period, to a pin that the tree clocks about 0.3 ns early (Power recovery, Clock
       tree)
     - 134
     - +2.153

Changes from revision A's floorplan
-----------------------------------

- Revision A placed its pins in windows by interface with the pin placer and kept the south
  edge east of the array free for revision B. Revision D places every pin from revision B's
  table, and the decoder pins fill that window.
- The decoder port's output registers are fixed beside the port's window before global
  placement. In revision A they were placed with the rest of the port in the lower channel.
- The spares are designed into placement, as in revision C, where revision A received them in
  release 1.3 as a stage of their own on its routed layout. The read-multiplexer set is split in
  two (Spares, scan and grid below).
- The clock trunk has spine repeaters along the strip that never cross an SRAM row, and each
  end of the strip holds four regions instead of one (Clock tree below).

Clock tree
----------

``core_clk`` enters at revision B's pin in the gap between ``u_store0`` and ``u_store1``, about
400 um west of the strip's centre, and the farthest sinks lie about 2.4 mm east and 1 mm south
of it. ``flow/rdm_revd/clock.tcl`` builds revision C's tree (Revision C, The tree as built, and
Power recovery, Clock tree) along the strip, with a trunk that never crosses an SRAM row. The
store and bank rows leave two bands for logic across the array, the upper band between the store
row and bank row 1 and the lower channel between the two bank rows, and the only ways from one
band to the other inside the array are the 40 um gaps between columns. Every trunk cell is a
``buf_16`` (the entry buffer a ``buf_8`` in the final layout, Closure), and the trunk nets are
double-width and double-spaced on Metal4 and Metal5.

.. list-table::
   :header-rows: 1

   * - trunk cell
     - place
     - drives
   * - entry buffer
     - the upper band, at the foot of the store gap that the pin stands over (die x 1,745)
     - the root
   * - root
     - the upper band, at the array's middle (die x 2,157)
     - the four spines and the nearest region branch
   * - two spines
     - the upper band, over the middle of the west and east SRAM columns
     - the upper band's regions and the end regions nearest them
   * - two spines
     - the lower channel, at the foot of each gap between bank columns (die x 1,745 and 2,569),
       reached down those gaps
     - the lower channel's regions
   * - region branch buffers
     - the centre of each region's loads; a region inside the array on the nearest driver in its
       own band, an end region on the nearest of all
     - the region's tree

Every region is four buffers from the pin. The first tree built in the strip kept revision C's
trunk, with the root in the lower channel, the upper band's east region and the east end on
spines there, and a spine of its own for each end. Its nets from the lower channel to the upper
band ran round the bank row, and the extra level and those routes put the east and upper regions
0.2 ns late (The first tree below, and run r31).

There are 14 regions. Each SRAM column is split at the middle of bank row 1 into a lower region
(bank row 2, the lower channel and half of bank row 1) and an upper one (the rest), each at most
824 x 580 um. Each end of the strip is 930 um wide and as tall as the core, larger than a
column's two regions together, so it is split into two columns and the same two rows, four
regions of about 465 x 540 um. An end's regions are then no larger than the array's, and a wide
gate's copy there serves a quarter of the end. In revision A each end was one region. No trunk
net has a load more than about 1 mm from its driver, where revision A's root drove eight
branches over 2.5 mm.

Below the trunk the tree is revision C's after the power recovery:

- Every gate of ``core_clk`` outside the SRAM wrappers with at least eight registers that span
  more than 600 um is copied, one copy for each region's group of at least four of its
  registers, and a group is halved across its longer side until none holds more than 200
  registers. The gate keeps the largest group.
- Each SRAM has a branch of its own: the macro's clock pin, the capture registers behind their
  gate, and the falling-edge launch registers behind an inverter and the launch gate. The
  branch's own pins get delay cells until they are within 0.1 ns of its latest gated group.
- A region's ungated registers hang on a register branch buffer, and every group is built in
  levels of at most eight pins, as in revision A (Clocking).
- The region's tree takes each group at the level whose arrival matches the delay below it.
  Groups more than 0.1 ns early get delay cells at their roots (``dlygate4sd3_1``, ``sd2``,
  ``sd1`` or ``buf_2``, the slowest whose step fits), regions get ``buf_4`` delay buffers in
  front of their branch, and the balance is trimmed again on the global routes and on the routed
  extraction. There each clock's groups are held against its median group.
- Where the mean arrival comes out early against revision B's, delay goes in front of the
  clock's first buffer, which moves every sink by the same amount, and the entry buffer's size
  sets the rest. Where it comes out late, the groups that carry delay cells give one up. All of
  it is chosen at the setup round on the extracted wires (Closure).

Expected arrivals
~~~~~~~~~~~~~~~~~

We derive the expected arrivals at the slow corner from the parts that revisions A and C
measured, before the first tree. Revision C's trunk was not measured as a whole. In run r22's
first tree its entry buffer and root took 0.473 ns to the root's output (9.168 ns in the path's
report, whose edge is at 8.695 ns), with the root driving 5.5 mm, and a branch buffer took
0.130 ns. Revision A's
trunk stages took 0.11 to 0.14 ns each without its long net, so a spine between root and branch
adds about 0.12 to 0.15 ns, while the third tree's shorter root net takes a little off. That
puts revision C's trunk at 0.7 to 0.8 ns to its branch buffers.

.. list-table::
   :header-rows: 1

   * - part of the latest path
     - revision A, measured
     - revision C, measured
     - revision D, expected
   * - trunk, pin to the array regions' branch buffers
     - 0.9 to 1.0 ns to every region, 0.45 ns of it in the root's net (run r14)
     - 0.7 to 0.8 ns (estimate above)
     - 0.7 to 0.8 ns, with revision C's stages, the pin's wire 314 um instead of 530 um and
       the entry's net 820 um instead of about 420 um
   * - trunk, pin to the end regions' branch buffers
     - as above
     - no end spine, the ends hang on the spines
     - 0.85 to 1.0 ns, with one spine more
   * - below the branch buffer, SRAM branch with its launch gate
     - no launch gate, and the launch groups were the earliest (run r22)
     - 1.55 to 1.65 ns (2.347 ns less the trunk, run r25)
     - 1.55 to 1.65 ns, the same netlist and rules
   * - below the branch buffer, deepest other group (copied gates)
     - about 1.3 ns behind an uncopied wide gate (run r14)
     - 1.3 to 1.5 ns (groups near the median of 2.1 to 2.2 ns, run r22)
     - 1.3 to 1.5 ns
   * - latest arrival
     - 2.381 ns (run r16), 2.549 ns with release 1.2's ECO leaves (run r17)
     - 2.246 ns (run r22), 2.347 ns with the launch gates (run r25)
     - 2.25 to 2.45 ns in the array regions, 2.15 to 2.5 ns in the end regions

We therefore expect a latest arrival of 2.25 to 2.45 ns, about 2.35 ns. In the end regions the
extra spine takes about the time that their groups save by having no launch gate, so either
kind of region can set the latest arrival. The figure moved by about 0.2 ns between two
placements of one netlist in release 1.5 (run r24), so this derivation cannot decide the aim of
2.45 ns. The first tree decides it.

The timing models' mean arrival lay 0.325 ns below revision C's latest (2.022 against 2.347 ns
at the slow corner, run r25). With that gap revision D's mean comes to 1.93 to 2.13 ns, about
2.03 ns. The top level counts from revision B's mean, 2.094 ns at the slow corner in revision
B's models, and revision A's, which fed the top level's earlier trial, is 4 to 8 ps less
(Crossfield-RDM integration notes, section Differences between the revisions). We hold revision
D's mean within 50 ps of both, which gives the windows below.

.. list-table::
   :header-rows: 1

   * - mean arrival
     - revision B (A)
     - window
     - revision D, expected
   * - ``core_clk``, slow
     - 2.094 ns (2.086 ns)
     - 2.044 to 2.136 ns
     - 1.93 to 2.13 ns
   * - ``core_clk``, typical
     - 1.347 ns (1.342 ns)
     - 1.297 to 1.392 ns
     - 1.21 to 1.34 ns
   * - ``core_clk``, fast
     - 0.924 ns (0.920 ns)
     - 0.874 to 0.970 ns
     - 0.81 to 0.90 ns
   * - ``fab_clk``, slow
     - 1.299 ns (1.300 ns)
     - 1.250 to 1.349 ns
     - 1.30 to 1.49 ns

The expected typical and fast means scale the slow one by revision C's models (1.269 and 0.853
ns against 2.022 ns, 0.628 and 0.422 of it). Revision B's tree keeps more of its delay in long
wires, which speed up less than cells at the fast corner, so its ratios are higher (0.643 and
0.441). A slow mean exactly at revision B's would leave the typical mean 33 ps and the fast mean
40 ps below revision B's. A slow mean near 2.12 ns keeps all three corners within about 35 ps of
both revisions, so the slow-corner mean is aimed at 2.10 to 2.12 ns, which with revision C's gap
puts the latest arrival at 2.425 to 2.445 ns.

The aims leave a narrow band. A mean of at least 2.044 ns with revision C's gap of 0.325 ns
needs a latest arrival of at least 2.369 ns, and the latest must stay at or under 2.45 ns. That
is 81 ps, less than one balancing step (0.10 to 0.12 ns), so the pad in front of the root must
be finer than the balancing steps. A gap between the latest and the mean of more than 0.406 ns
leaves no tree that meets both aims, so the spread of the arrivals matters here as much as the
trunk. Revision C's skew was 0.281 ns (run r25), and we expect about the same, against the aim
of 0.42 ns.

``fab_clk`` keeps revision B's west pin and serves the AHB slave at the west end, with a tree
built as revision A's, whose mean was 1.300 ns. Revision C's fabric mean rose from 1.189 to
1.377 ns between releases 1.4 and 1.5, with the power copy. If the power copy adds as much to
revision D's fabric tree, its mean comes to about 1.49 ns, 0.14 ns over the window. A pad can
only make a tree later, so the fabric mean is the likelier of the two to miss, and the first
tree gives its figure beside the core clock's.

The first tree
~~~~~~~~~~~~~~

Revision C's first tree read 2.418 ns on the router's own extraction after the detailed route,
while on the project's extraction its lower regions stood up to 0.4 ns behind the upper ones,
and the trim padded every region to them, which took the tree to 2.797 ns (run r22). An estimate
would have passed a tree that failed the limit. Revision D's first tree is therefore judged
routed, on the extraction that the trim uses, after the trim. The means are read from an ideal
edge at the pin, as the timing models read them (Crossfield-RDM integration notes, section The
models' clock reference), at the slow and fast corners that the extraction gives. The tree goes
on to the timing closure only if it meets all three criteria:

.. list-table::
   :header-rows: 1

   * - criterion
     - bound
     - reason
   * - latest ``core_clk`` arrival, slow corner
     - at most 2.45 ns
     - the aim, 0.25 ns inside the limit of 2.7 ns
   * - region means
     - within 0.1 ns of each other
     - the trim pads every region to the latest, so their spread adds to the insertion delay.
       0.1 ns is one delay buffer's step, and revision C's third tree reached 0.09 ns
   * - mean ``core_clk`` arrival
     - within the windows above
     - the drop-in for revision B. The root's pad can only add delay

Otherwise the trunk is redesigned (its stages, places and cells), and the new tree is routed
and judged again before the timing closure starts, because closure repairs setup and hold on
the tree that it is given. The balancing cells are counted, and their power given, beside
revision C's 428 cells and 1.38 mW (run r24).

.. list-table::
   :header-rows: 1

   * - figure (run r31, own arrival report on the extraction)
     - aim or bound
     - first tree
     - second tree
     - final layout (run r32)
   * - latest ``core_clk`` arrival / skew, slow
     - 2.45 / 0.42 ns
     - 2.663 / 0.543 ns
     - 2.408 / 0.318 ns
     - 2.485 / 0.311 ns (the own clock check of release 1.7, at the nominal capacitance: 2.391 /
       0.292 ns)
   * - region means, slow, lowest to highest
     - within 0.1 ns
     - 2.314 to 2.546 ns
     - 2.257 to 2.313 ns
     - 2.317 to 2.378 ns
   * - mean ``core_clk`` arrival, slow / fast, ideal edge at the pin
     - 2.044 to 2.136 / 0.874 to 0.970 ns
     - 2.197 / 0.998 ns
     - 2.114 / 0.920 ns
     - 2.110 / 0.895 ns (timing models)
   * - mean ``fab_clk`` arrival, slow / fast, ideal edge at the pin
     - 1.250 to 1.349 / 0.496 to 0.596 ns
     - 1.064 / 0.458 ns
     - 1.059 / 0.456 ns
     - 1.292 / 0.553 ns (timing models)
   * - balancing cells, their power at the workload
     - revision C: 428, 1.38 mW
     - not counted
     - not counted
     - 429 delay buffers, 1.38 mW with their nets (run r32); 535 cells with the SRAM branches' delay
       cells and the root pads

The first tree kept revision C's trunk: the root in the lower channel, the upper band's regions
and the east end hung on spines there, and a spine of its own for each end. Its routes from the
lower channel to the upper band ran round the bank row (62 Via4 cuts on one spine's net), and a
balancing buffer at the far end of one took 0.537 ns, so the upper and east regions came 0.2 ns
late. It was a no-go, and the trunk was redesigned as described above. The second tree met
every go figure. The final layout's latest arrival rose with the root pads and the second trim
that bring the means to revision B's (Closure, run r31), so it passes the 2.45 ns aim on the own
clock check, which revision B's 2.551 ns was measured with, and misses it by 35 ps on the
arrival report.

The typical corner's means come from revision D's timing models at hand-off (run r32).

Spares, scan and grid
---------------------

Revision D carries release 1.3's spares in the same kinds and numbers (Floorplan, Spare cells):
32 clusters of the general set and the read-multiplexer set, 742 spares with 674 tie cells. As
in revision C they are placed with the design after global placement and scan stitching, ahead
of repair, and the general clusters stand at the centres of k-means groups of the registers
(``flow/rdm_revd/spares.tcl``). Release 1.6 found revision C's ``hrdata`` cluster 96 to 120 um
from its registers, where a read bit set in metal cost about 0.9 ns (Release 1.6, The metal-only
change). In the strip the ``hrdata`` registers spread as in revision A, where those of bits 23
to 31 sat by the west pins, apart from the others (Floorplan, Spare cells). So when they spread
more than 50 um from their median, the read-multiplexer set is split in two. K-means parts the
registers, each part gets half of every kind at its own median (22 and 16 cells, the odd cell
going to the larger part), and a register more than 50 um from its part's median is moved in to
50 um before legalization. Every ``hrdata`` register then has read-multiplexer spares within
about 70 um (45.0 um in run r31). Eight scan chains, each in one clock domain, are
stitched by placement after global placement, with the falling-edge launch registers leading and
the spare flops off the chains (Test). The grid is revision A's, with the layers, widths and
pitches of Revision C, Power grid, so its TopMetal2 straps, which are the block's supply pins,
equal revision B's. There are 15 ``VSS`` and 14 ``VDD`` straps, 4 um wide and 37.8 um apart,
from die x 10.08 to 4,304.16 um. No TopMetal2 line is wider than 5 um, so the kit's wide-line
spacing never applies, and the static IR drop must stay within 3% per rail.

Closure
-------

Revision D closes as revision C does: the timing ECO on the routed layout's extraction trims the
clock regions and groups and repairs setup and hold, and a setup round on the ECO's extraction
then writes the final layout (``make revd``). Three things are added for the drop-in.

- The round trims the regions and groups once more. The ECO's own reroute had moved the regions
  up to 0.1 ns apart again, and the second trim brings them within 0.061 ns at the slow corner.
- The round chooses each clock's root against revision B's mean arrivals. The means must
  match revision B's at three corners, and a delay cell adds about twice as much at the slow
  corner as at the fast one. The round reads each mean at the slow and fast corners on the
  ECO's extraction, with an ideal edge at the pin as in the timing models. That extraction is
  sign-off's, while the models rest on the router's own, which reads about 5% more capacitance on
  the nets and 15% on the trunk's wide wire, so the round aims at revision B's routed layout read
  the same way (2.070 and 0.933 ns for ``core_clk``, 1.288 and 0.543 ns for ``fab_clk``, at the
  slow and fast corners) and not at B's model figures: aimed at those, it read ``core_clk`` at
  +0.008 ns on a trial layout of release 1.14 whose models came out at +0.063 ns (run r45). A clock that comes
  out late with its fastest root has its groups aim below their median by that lateness, so that
  a group which carries delay cells gives one up. Then every candidate root is timed (a
  ``buf_16``, ``buf_8`` or ``buf_4`` entry for ``core_clk``, and at either pin up to two
  ``buf_2`` pads or one ``buf_8`` or ``buf_4`` pad), and the round keeps the one whose worse
  corner lies nearest revision B's. A ``buf_2`` pad moves ``fab_clk``'s mean by 0.15 ns at the
  slow corner and a ``buf_8`` pad by 0.10 ns, which ``fab_clk``, whose entry cell is fixed,
  needed on release 1.14's netlist (-0.084 ns with no pad, +0.067 ns with a ``buf_2``).
  Earlier releases fixed the root by hand for their tree: release 1.7 a ``buf_8`` entry with a
  ``buf_4`` and a ``buf_1`` at ``fab_clk``'s pin, and release 1.9 a ``buf_4`` entry alone, which
  put the models within 37 ps of revision B's (run r36). Release 1.12's tree arrives later on
  both clocks, and that entry left ``core_clk`` 100 ps and ``fab_clk`` 71 ps late at the slow
  corner (the layout of run r41).
- The link reset. The core's link reset synchronizer sits at ``core_rst_n``'s pin, 1.7 mm from
  ``fab_rst_n``'s, and its gate combines the two resets. Sign-off counts ``fab_rst_n``'s outside
  delay of 5.0 ns from the fabric clock's arrival at the registers on that path's one-period
  bound, where the router's timer counts it from the pin, so the repair does not see the path.
  Through a leaf of ``fab_rst_n``'s reset tree it missed by 0.055 ns in sign-off on release
  1.14's first layout. The round connects the gate to the tree's drive buffer, three buffer levels
  earlier, and its electrical repair buffers the wire.
- Small gates. An inferred gate with too few registers for copies can spread them over the
  strip: seven registers 1,070 um apart gave 160 ps of clock slew at the far pins at the
  typical corner, over sign-off's 150 ps. Such a gate wider than 600 um moves to its registers'
  centre before the trees are built (six gates in release 1.9's layout).
- Long leaves. A gate of eight registers or fewer hangs them on one net, and the first level of
  buffers, which keeps its pins within 150 um, is not built. Three gates of the row reader stand
  north of an SRAM row and drove registers south of it over about 1,100 um of wire round the
  row, for 420 um between them: 153.07 ps at the typical corner (run r44). A leaf whose registers
  and driver span more than 300 um (``clock_leaf_span``, the span above which a clock net goes on
  the upper layers) gets that level among its registers, and a weak gate a drive buffer beside
  it: 26 leaves in release 1.14's layout, whose worst clock pin reads 106.69 ps.
- Cell area. The locked bar is revision A's cell area as delivered, 1,009,786 um2. The first
  layouts of release 1.7 that met every other check came out at 1,013,956 um2: the strip's longer
  paths took 1,195 rebuffering cells in the timing ECO, and larger clock leaves had added 5,500
  um2. The clock leaves keep revision A's sizes, and the leaves of the reset and scan enable
  trees, which are static in functional operation, are ``buf_1`` up to 70 fF (release 1.7's
  layout: 1,005,107 um2). Release 1.9's timing ECO took 1,557 rebuffering cells, and its layout
  came out 193 um2 over the bar until the round let neighbouring pins of the logic share their
  tie cells, as the tied SRAM pins do after placement: 86 tie cells go, and the layout had
  1,009,354 um2 (run r36). Release 1.10's collection logic took the layout to 1,010,454 um2, and
  the timing ECO now ends its setup repair by sizing down the cells whose paths keep slack
  beyond its 0.66 ns margin, which resized 2,186 cells: 1,003,980 um2 (run r38). Release 1.14's
  trial layouts came out between 1,004,122 and 1,015,050 um2, as bit collection's decision cone
  reached the timing ECO up to 2.5 ns late on its routed wires. Setup repair after the tree and
  on the global routes now aims at 0.4 ns on the estimates, where cells can still move:
  1,007,397 um2 (runs r43 and r44), and 1,008,215 um2 with the long leaves (run r45).

The round's gate on release 1.10's layout reads +0.674 ns of setup at the slow corner (a bit
collector path into the block setup's ``rows``) and +0.047 ns of hold at the fast corner.
Sign-off's worst setup at 115 MHz is +0.676 ns on that path (run r39).

Revision D at 122.88 MHz
========================

Release 1.8 signs off release 1.7's revision D a second time, with ``core_clk`` at 8.138 ns (122.88
MHz, four times the 30.72 MHz LTE reference), for a product of the main chip that clocks its
receive chain there. One GDS serves both grades: the layout, the views and the masks are
revision D's, release 1.7's layout in release 1.8 (held by its hash, run r33) and release 1.9's
since (run r37). Nothing else moves. ``fab_clk`` stays at 100 MHz and
scan shift at 25 MHz; the uncertainties (260 ps of setup on ``core_clk``, 50 ps of hold), the 5%
derates and the corners stay; every port budget stays in nanoseconds, since the neighbours'
logic takes the same time at either clock, so the block's own share of each port path shrinks
by 0.557 ns; the decoder port's latency and the collection bounds stay in cycles (2,600 and
8,200); and the insertion delay, skew and layout limits stay.

Constraints
-----------

The constraints take the functional ``core_clk`` period from the mode's ``CORE_PERIOD_NS``,
8.695 ns unless it is set; the grade's configuration (``signoff/rdm_revd_fast.toml``) sets
8.138 ns. The core reset port's input delay is a time at both grades, 4.3475 ns (half of 8.695
ns, published as 4.35 ns), where it was half the period, so that it does not shrink to 4.069 ns
at the grade (review finding X5). The reset ports' one-period bounds and the crossing bounds
(the shorter of the two periods) follow the core period, so they tighten from 8.695 to 8.138 ns.
With the variable unset every earlier configuration reads exactly the values that it read
before, and revision D rebuilt with the changed constraints to run r33's hash.

The grade's design description, ``designs/rdm_revd_fast.json``, is revision D's with
``core_clk``'s period and target at 8.138 ns and nothing else changed (``make
check-revd-fast-description``; revision C1's until release 1.9), so that the testbench, its
gate-level runs and the mutants run at 8.138 ns against ``fab_clk``'s 10 ns.

Which limits bind
-----------------

Sign-off reads every included limits file ahead of the configuration's other included files, in
the order listed, and the first entry that matches binds. Revision B's budget file was listed
ahead of the block's limits, but as an ordinary file it came after them, so the block's 3.5 ns
decoder entry bound revision B's decoder port items, and only the mode's ``DEC_PORT_NS`` kept
the constraints at 4.3 ns (review finding X1). Revision D's configuration now lists its locked
limits, which carry the 4.3 ns entry, ahead of the block's, and the grade's configuration lists
the grade's locked limits first: ``core_clk`` at most 8.138 ns with the same uncertainty, the
decoder port at 4.3 ns each way, the constraints' period at most 8.138 ns, 21.7 mW at the
workload and revision A's cell area. Sign-off's items give no bound for a port, so each of the
two configurations carries a planted fault (``tests/faults/dec_input_budget.patch``) that gives
the decoder inputs 4.0 ns outside the block: sign-off's input delay check must fail on it, which
it would not if the 3.5 ns entry bound. Revision B's configuration keeps the gap, since revision
B is held by its hash and not signed off again.

Timing at the grade
-------------------

Every whole-cycle path loses exactly 0.557 ns at the grade and every half-period path 0.279 ns,
because the uncertainty and the derates act on delays and not on the period. ``make
revd-grade-timing`` times revision D's final layout on the project's extraction in the router,
as the setup round does, in both modes at 8.695 and 8.138 ns, and gives each path class's worst
setup slack at the slow corner and hold slack at the fast corner, and the core period at which
setup reaches zero on the line through both readings. The figures are those of release 1.10's
layout (run r38):

.. list-table::
   :header-rows: 1

   * - class (functional mode)
     - setup at 8.695 ns
     - setup at 8.138 ns
     - zero at period (ns)
   * - SRAM read into its capture register
     - +1.096
     - +0.539
     - 7.599
   * - half period into the falling-edge launch registers
     - +0.897
     - +0.619
     - 6.901
   * - half period into the launch gates
     - +0.805
     - +0.526
     - 7.085
   * - launch registers into the SRAMs
     - +1.513
     - +1.234
     - 5.669
   * - decoder port inputs / outputs
     - +1.359 / +2.140
     - +0.802 / +1.583
     - 7.336 / 6.555
   * - LLR stream inputs / output
     - +2.382 / +2.099
     - +1.825 / +1.542
     - 6.313 / 6.596
   * - ACK/RI stream input / outputs
     - +1.611 / +3.449
     - +1.054 / +2.892
     - 7.084 / 5.246
   * - core reset port
     - +2.390
     - +1.833
     - 6.305
   * - crossings, core_clk to fab_clk / fab_clk to core_clk
     - +5.822 / +7.197
     - +5.265 / +6.640
     - 2.873 / 1.498
   * - rest of core_clk
     - +0.674
     - +0.117
     - 8.021
   * - AHB inputs / outputs, fabric reset, rest of fab_clk
     - +0.788 / +3.476 / +2.151 / +4.301
     - the same
     - not set by core_clk

Each class loses what the arithmetic says. The worst slack at the grade is +0.117 ns here and
+0.119 ns in sign-off, a bit collector path into the block setup's registers, and the block's
period limit is 8.021 ns (124.7 MHz). Release 1.9's layout kept +0.132 ns there (run r36) and
release 1.8's +0.285 ns (the SRAM reads, run r34). The round closes setup at 8.695 ns to its +0.6
ns aim, and release 1.10's area recovery sizes down every path that keeps more than the timing
ECO's 0.66 ns, so the paths near the aim lose 0.557 ns at the grade. The SRAM Liberty gives no
least period and a least pulse width of 0.4 ns. Hold does not depend on the period except on the
half-period paths, whose hold slack grows: the worst hold, +0.047 ns at the fast corner, is the
same at both grades. Scan shift runs at 40 ns at both grades and reads the same slack. The full
table of both modes, with hold and the slack against the +0.6 ns aim, is in
``build/revd/final/grade``.

Synchronizers
-------------

Each crossing goes through a two-register synchronizer. The settling time that a first stage
has beyond its clock-to-output is the worst setup slack from a first stage to its second stage
at the slow corner plus the clock's setup uncertainty, which counts the wire, the second stage's
setup, skew and derate. Into ``core_clk`` it is 6.969 ns at 115 MHz and 6.412 ns at 122.88 MHz,
0.557 ns less; into ``fab_clk`` it is 8.717 ns at either grade (release 1.10's layout, run
r38). The project has no characterized metastability figures for
the kit's flip-flops, so no failure rate is given for either grade.

Margin for later changes
------------------------

One GDS serves both grades, so every later change must pass at 8.138 ns too. From this release
on, every trial, go or no-go figure and setup aim on a ``core_clk`` path is taken at 8.138 ns (a
path at the +0.6 ns aim at 115 MHz keeps only +0.043 ns at the grade, review finding X4). At the
grade, the classes against the aim are:

- the SRAM reads into their capture registers beside the pins, +0.539 ns in release 1.10's
  layout: they hold no logic that a change could reach, so their margin is sign-off's;
- the half-period paths into the launch gates, +0.526 ns, 0.074 ns under the aim, since the
  area recovery takes their spare slack too;
- the rest of ``core_clk``, +0.117 ns, 0.483 ns under the aim: the worst is the bit collector's
  path from the block setup's ``current`` into its ``rows``. Revision D's round closes setup at
  8.695 ns to the aim; the same round at 8.138 ns on a copy of release 1.9 reached only +0.192
  ns (run r36). A change that reaches this cone must win its margin back in the change;
- every other class meets the aim at the grade: the half-period paths into the falling-edge
  registers by +0.019 ns, the ACK/RI stream's input by +0.454 ns, the decoder port's inputs by
  +0.202 ns and every other port and crossing by more.

Release 1.9: revision D's mends
===============================

Two faults of the C1 copy's RTL, and so of release 1.8's revision D, are mended in revision D's
own copy of the RTL, ``build/revd/src``: the C1 copy with ``eco/rdm_revd_bench.patch``, which
adds the testbench's tests of both faults, and ``eco/rdm_revd.patch``, which mends the RTL
(``designs/rdm_revd.json``, ID 0x5244_4D03 as before). Revision D is laid out anew from that
copy's netlist by its own scripts. Revisions A, B, C and C1 keep both faults, stay as released
and rebuild to their hashes.

The first fabric cycles after a reset
-------------------------------------

In revisions A to C1 the AHB slave is reset through ``u_fab_reset``, a two-register reset
synchronizer, so it stays in reset for two ``fab_clk`` edges after ``fab_rst_n`` rises, while
``hreadyout`` keeps its reset value of 1. A transfer in those two cycles completes with no wait
state and an OKAY response and has no effect: a write is lost and a read returns 0. AHB-Lite
releases HRESETn on an HCLK edge, and a master may start a transfer at the first edge after the
release.

Revision D's AHB slave takes ``fab_rst_n`` from the port, so it runs from the first edge at
which the port is high. For example, with the port released 1 ns after edge E0, a write of
``USER_EN`` whose address phase is sampled at E1 is stored at E2 and a read at E2 returns it.
``u_fab_reset`` and the fabric's link reset synchronizer are gone. The fabric ends of the commit
and status handshakes are reset by ``fab_rst_n`` itself and by the core reset through its fabric
synchronizer (``u_core_reset_fab``), so a commit written at E1 starts at E3, as one written
later would. The core ends are reset by either reset through ``u_link_reset_core`` as before,
and are out of reset two ``core_clk`` edges after the release, before the request can reach
them through its own synchronizer.

The constraints take revision D's reset from the mode's ``FAB_RESET_RELEASE`` (``sync``; unset
for every earlier revision). ``fab_rst_n`` is then a ``fab_clk`` input that is released at most
5.0 ns after the clock's edge at the pin, as the core reset's bound is counted, and not before
the mean clock arrival at the registers, as the AHB inputs' hold is. Recovery and removal of the
AHB slave's registers are timed at both corners. Only the way into ``u_link_reset_core`` keeps
the one-period bound and no removal check. Sign-off's crossing check lists the AHB slave's reset
as a scheme of its own with its reason, which it does not verify by structure, and the reset
into ``u_link_reset_core`` as a reset. The top level must release ``fab_rst_n`` on a
``fab_clk`` edge within that window, which AHB-Lite requires anyway; revisions A to C1 took a
release at any time.

The placement builds the AHB slave's reset tree from the port buffer, as it builds the other
resets' trees from their synchronizers (Resets and scan enable).

The testbench's resets run writes and reads registers at the first and second edge after a
fabric reset released 0.5 and 4.5 ns past the edge, with no wait state allowed on a read,
commits at the first edge, and releases both resets together with the core's release placed from
three core cycles before the fabric's to three after, each with a commit at the first or second
edge whose result, interrupt status and following subframe it checks.

ACK/RI reads during the data pass
---------------------------------

In revisions A to C1 the row reader keeps one store read outstanding, and a data read goes
first. The data pass launches its next read as soon as it takes a row, and that read waits in
the store's output until the row buffer is free, so the data pass holds the store's read port
from its first read to its last. ACK/RI rows that were not read while symbol 11 arrived then
follow the whole data pass. With the symbols back to back symbol 11 takes about 600 cycles, so
a subframe with a full ACK vector misses the 2,600-cycle bound (review finding R15).

In revision D each pass may have one read outstanding. When the data pass takes a row, or
whenever no data read is outstanding, an ACK/RI read that has room in the symbol buffers is
launched first, and the next data read follows it into the store. The store returns reads in
order, four cycles after it takes them. The ACK/RI row is taken from the store's output as it
returns, and no read is launched behind a data read, so the only row that can wait in the
store's output is a data row, as before. A data read behind an ACK/RI read comes back two
cycles later than it would alone, seven cycles after the previous row was taken, where alone it
takes five. At ``LANES`` = 8 a 16QAM row of 48 LLRs drains in six cycles and a 64QAM or QPSK
read of 72 LLRs in nine, but RI columns shorten a row: a 16QAM row with four RI columns keeps 32
LLRs and drains in four. Each row that carries an ACK/RI read ahead of it therefore costs the
data pass seven cycles less its own time, if that is shorter: one cycle for a full 16QAM row and
three for a 16QAM row with four RI columns (review finding Y3). The ACK/RI pass gets at most one
read per data row while the data pass runs, so where its rows outnumber the data reads the rest
of it still followed the data pass in release 1.9: two users with full ACK and RI vectors on 12
PRBs each took 2,708 cycles (review finding Y1). Release 1.10 starts the data pass earlier and
lets ACK/RI reads use the port during a long row (Release 1.10). At 12 lanes a 16QAM row drains
in four cycles; the bound at 12 lanes is one symbol period.

The testbench's workload run sends four subframes of 14,400 data LLRs with full ACK vectors and
their symbols back to back, after the sustained workload, each held to 2,600 cycles:

.. list-table::
   :header-rows: 1

   * - subframe, symbols back to back, ``uci_tready`` high
     - C1
     - release 1.9
   * - K = 168, 16QAM, 25 PRBs, rv 1, Q'_ACK = 1,200
     - 3,266
     - 2,556
   * - two blocks of K = 3,072, 16QAM, 25 PRBs, Q'_ACK = 1,200
     - 2,653
     - 2,031
   * - eight users of K = 168, 16QAM, 3 PRBs each and 4 for the last, rv 3, Q'_ACK = 4 M_sc
     - 3,278
     - 2,584
   * - K = 432, 64QAM, 20 PRBs, rv 3, Q'_ACK = 960, Q'_RI = 480
     - 3,622
     - 2,555

In release 1.9 the eight-user case kept 16 cycles of the bound. Sign-off's power figure is taken
from the workload run up to the end of the sustained workload (``FIGURE workload_end_ns``), so
that power is still that of the sustained workload.

Release 1.10: collection from symbol 11
=======================================

Release 1.10 mends the two causes of revision D's misses of the 2,600-cycle bound that the review
of release 1.9 found (review findings Y1 and Y2), in revision D's copy of the RTL:
``eco/rdm_revd_collect.patch`` follows release 1.9's ``eco/rdm_revd.patch`` and changes
``rdm_llr_in``, ``rdm_ctrl`` and ``rdm_row_reader``. Revision D is laid out anew from the copy's
netlist. Revisions A to C1 stay as released and rebuild to their hashes.

The data pass from symbol 11
----------------------------

In release 1.9 the data pass started once the whole input was in the store, so collection
began at the last beat and small repeated blocks, whose bit collection is slow (Known limits),
took up to 3,187 cycles. Every row of the matrix spans all twelve symbols, but a block of
symbol 11 writes its user's rows in order from row 0, and the users' regions of the store follow
each other in user order, as the data pass reads them.

The data pass now starts at the end of symbol 10, with the ACK/RI pass, once the banks are free,
and reads a row as soon as its words hold slot 11. ``rdm_llr_in`` keeps ``sym11_frontier``: it
is cleared at a subframe's start and counts up when the store takes a beat of symbol 11 whose
first word is four times its value, so that every word below four times the frontier holds its
slot 11. A read of up to six words at ``read_word`` waits until ``read_word`` + 6 is at most four
times the frontier, or until the whole input is in the store (``input_stored``). For example, a
64QAM user on 12 PRBs sends 216 beats in symbol 11, about 430 cycles, and its first row read
goes two beats after the block's first, while the data pass then drains a row in nine cycles
against three for the input to write the next. A block that comes out of user order stops the
frontier, and the rows from there on wait for the whole input, as in release 1.9.

The ACK/RI pass and the data pass share the store's port as in release 1.9. The data pass now
also launches the next read of a 64QAM or QPSK row only at the row buffer's third window, since
such a read drains in six to nine cycles and the next row still returns about as the buffer
frees. The port serves ACK/RI reads in the meantime. A 16QAM read, which drains in four to six
cycles, launches its successor at once.

A subframe that fails (``FORMAT``) in symbol 11 has its data pass open. The pass waits and is
stopped at the next subframe's start, which clears the banks if the block owns them, and
``OVERRUN`` is raised only for a subframe whose input was complete. ``LATE_RELEASE`` is still
decided when the last beat is in the store.

The workload run
----------------

The testbench's workload run sends, after the sustained workload and the four subframes of
release 1.9, the subframes of review findings Y1 and Y2 with the symbols back to back, the two
small-block subframes again with the symbols one period apart, the known misses of Known limits
(review findings Z1 and Z2), and a one-user 64QAM subframe with a gap of up to 40 cycles before
every beat. Each is held to 2,600 cycles, the two-user subframes to 2,400, and the known misses
to one symbol period, so that sign-off's goal on the run's ``collect_cycles`` fails on them.
The gapped subframe fails with bank mismatches if a row is read as soon as the input is
complete, before its last beat is written (``input_stored`` waits for the input's pipeline),
and the two-user subframes take 2,467 and 2,546 cycles without the window rule (review findings
Z3 and Z4). ``make test-revd-bench-release19`` shows the six subframes of Y1 and Y2 failing on
release 1.9's RTL.

.. list-table::
   :header-rows: 1

   * - subframe of the workload run
     - release 1.9
     - revision D
   * - sustained workload, each of four
     - 1,904
     - 1,031
   * - K = 168, 16QAM, 25 PRBs, rv 1, Q'_ACK = 1,200
     - 2,556
     - 1,547
   * - two blocks of K = 3,072, 16QAM, 25 PRBs, Q'_ACK = 1,200
     - 2,031
     - 1,122
   * - eight users of K = 168, 16QAM, 3 PRBs each and 4 for the last, rv 3, Q'_ACK = 4 M_sc
     - 2,584
     - 1,607
   * - K = 432, 64QAM, 20 PRBs, rv 3, Q'_ACK = 960, Q'_RI = 480
     - 2,555
     - 1,833
   * - two users with full ACK and RI vectors on 12 and 12 PRBs, and on 16 and 8
     - 2,708 and 2,756
     - 2,191 and 2,314
   * - eight users of small blocks, and three users, symbols back to back or a period apart
     - 3,187 and 2,965
     - 2,560 and 2,246
   * - the eight users with the blocks in descending user order
     - 3,187
     - 3,162
   * - four QPSK users of K = 40 on 3 PRBs beside 16QAM and 64QAM, in user and descending order
     - 4,057 in either order
     - 3,428 and 4,020

The ``uci_burst`` run's subframe with full ACK and RI vectors and the symbols back to back,
held to one symbol period, falls from 2,896 to 2,611 cycles.

Area
----

The frontier, its comparisons and the launch rule took the first layout to 1,010,454 um2, 668
over revision A's 1,009,786 (run r38). The timing ECO on the routed extraction now ends its setup
repair by sizing down the cells whose paths keep slack beyond its 0.66 ns margin
(``eco_recover_percent`` in revision D's settings), which resized 2,186 cells and brought the
area to 1,003,980 um2. At 122.88 MHz that leaves +0.119 ns of setup, against +0.306 ns before
the recovery and +0.133 ns in release 1.9.

Sign-off
--------

The record run on a clean checkout (run r39) passed every sign-off check of both configurations
but the goal on the workload run's ``collect_cycles``, which is 4,020 cycles from the known
misses (Known limits), so revision D is not signed off. Its worst setup is +0.676 ns at 115 MHz
and +0.119 ns at 122.88 MHz, hold +0.047 ns, power 18.63 and 19.84 mW, and the own clock check
reads 2.503 / 0.380 ns at the slow corner, 53 ps over the 2.45 ns aim of insertion delay. The
mean clock arrivals of its timing models are within 14 ps of revision B's.

Release 1.11: combining small repeated blocks
=============================================

Release 1.10 left legal subframes of small repeated blocks over the 2,600-cycle bound (review
findings Z1 and Z2). Counters on its copy showed where the time went. A QPSK user of K = 40 on
3 PRBs (864 LLRs, 6.5 passes of its 132-position buffer) took about 516 cycles, because every
column of two rows is a word of its own and a stream closes one word a cycle, so a pass costs
about 64 cycles for 132 LLRs, and on a repetition pass each of those words is a read and a write
of one bank. The 64QAM user of K = 432 on 12 PRBs took 1,731 cycles for 10,368 LLRs. In
descending order nothing could start before the last beat, because the data pass took user 0
first. Release 1.11 changes revision D's copy in four places (``eco/rdm_revd_combine.patch``).

Combining in a scratch region
-----------------------------

When a user's only block (C = 1, no filler) brings at least four times its buffer's
3 (K + 4) positions, the block setup marks it for combining, if the region of (K + 4) / 4
words of stream 0 just above the subframe's words fits in the bank. Bit collection then walks
the region in buffer order instead of the circular buffer, twelve LLRs a word, and every pass
after the first reads and adds to the words as a repetition pass does, at up to ``LANES`` LLRs a
cycle. When the user's last LLR is written, the lane crossbar reads the region back two groups
of six LLRs a word, out of the bank's output register, and writes zeros behind the reads in
cycles that the stream writer leaves free. Bit collection walks the sums as one pass from k_0, so
the banks end up as before: each position gets its LLRs in pass order with the same saturation.
For the QPSK user above that is about 212 cycles instead of 516.

The block setup sizes every block of the subframe at its first user, which gives the
subframe's words and the first bank word of each user, and sizes the blocks below a user again
when it does not follow the one before.

Users in the order they arrive
------------------------------

The input records, with each block's last write of symbol 11, that the user is stored, and keeps
the frontier of the block coming in. The data pass takes next the lowest user that is stored, or
else the user whose symbol 11 is coming in, and reads that user's rows below the frontier. In
descending order the 64QAM user of the subframe above is collected while the small users'
blocks arrive.

Reads for ACK/RI vectors
------------------------

A data read that returns before the row buffer frees holds the store's port until it does. With
bit collection at two LLRs a cycle that held off the ACK/RI pass for most of the data pass.
While the ACK/RI pass wants the port, a data read now goes only as the row buffer's last but
one window leaves, and the data pass takes no rows of the next user while a combined block is
written.

Queue depth
-----------

The stream writers hold four closed words instead of five, which saves 249 scan flip-flops for
the new logic. In release 1.10's copy this alone added about 80 cycles to the subframes below.

Figures
-------

Cycles from the last beat to ``dec_ready`` (workload run, LANES = 8, ``uci_tready`` high), with
the symbols back to back unless marked:

.. list-table::
   :header-rows: 1

   * - subframe of 14,400 data LLRs
     - release 1.10
     - release 1.11
   * - four QPSK users of K = 40 on 3 PRBs (rv 1, 2, 3, 1), 16QAM K = 168 on 1, 64QAM K = 432
       on 12 (rv 3), user order
     - 3,428
     - 2,064
   * - the same, descending order, back to back and 8,214 cycles apart
     - 4,020
     - 1,992 and 1,988
   * - eight users: QPSK K = 40 on 2, 2 and 2 PRBs, 16QAM K = 168 on 2, 2 and 3, 64QAM K = 432
       on 5 and 5, user, descending and one shuffled order
     - 2,560, 3,162, 2,848
     - 2,059, 2,014, 2,108
   * - five 16QAM users of K = 168 on 3 PRBs with Q'_ACK and Q'_RI of 144, beside 64QAM
       K = 432 on 10 (Q'_ACK 480), user and descending order
     - 2,343, 2,709
     - 2,085, 2,286
   * - 64QAM K = 432 on 15 PRBs (Q'_ACK 720, Q'_RI 80) beside QPSK K = 40 on 10 (Q'_ACK and
       Q'_RI 480), user and descending order
     - 2,730, 2,765
     - 2,000, 2,010

The release 1.11 figures come from counters on a copy (run r40); the workload run of the
testbench holds each to 2,600 cycles, and its largest ``collect_cycles`` was 2,351 in CI. The
``uci_burst`` run's figure rose from 2,611 to 2,771 cycles, within its bound of one symbol
period.

Layout
------

This release was not laid out as a release. Its one trial layout (run r40) was 2,362 um2 over
the cell-area bar, and release 1.12 takes its RTL, with two faults mended, into revision D's
next layout.

Release 1.12: abandonment in a read-back, and blocks of two to four passes
==========================================================================

Release 1.12 mends two faults of release 1.11's combining in revision D's copy of the RTL
(``eco/rdm_revd_repeat.patch``, after ``eco/rdm_revd_combine.patch``), lays revision D out anew
and runs sign-off at both grades, which passed, while the project's own check of mean clock
arrivals failed on that layout (Release 1.13). Revisions A to C1 stay as released and rebuild to
their hashes.

Abandonment during a read-back
------------------------------

The crossbar reads a combined block's scratch words back two groups of six LLRs a word, and
``rb_half`` records for each bank which group goes next. An abandonment cleared the read-back's
other state but not ``rb_half`` or ``rb_first``. When it came between a word's two groups, the
next combined block's read-back sent only the upper group of its first word, bit collection
waited for LLRs that never came, and that subframe was never collected. The abandonment now
clears both.

Blocks repeated two to four times
---------------------------------

Release 1.11 combined a block only from four passes, so blocks of two to four passes kept the
column passes, where each column segment is a read and a write of a bank word. Counters on a
copy of the eight-user subframe below gave these costs in bit collection, from the user's start
to its last write:

.. list-table::
   :header-rows: 1

   * - user's block
     - passes
     - column passes
     - combined
   * - QPSK K = 48 on 2 PRBs (2 rows)
     - 3.7
     - 285 to 323
     - 162
   * - QPSK K = 96 on 4 PRBs (4 rows)
     - 3.8
     - 319
     - 257
   * - 64QAM K = 432 on 6 PRBs (14 rows)
     - 3.96
     - 835 to 840
     - 1,042

A column pass over a block of up to four rows costs about 80 cycles whatever its size, while
one of 14 rows is bound by the lanes, and the read-back of a long buffer at six LLRs a cycle
then costs more than it saves. A block of at most four rows (K up to 124) is now combined from
two passes, and a longer one still from four.

Between two users bit collection waited 26 cycles: about ten for the row reader, which took the
next user only after the read-back, and twelve for the divider of G' by C. A user's only block
now takes G' at once, and the row reader may take the next user once fewer than 64 sums of the
read-back are left, so the gap is six cycles. With the setup that quick a user's setup could
change the word count that the read-back still used, before the zeros behind its last reads were
written, and the read-back then never ended. A user's setup now waits until the read-back is
done.

Figures
-------

Cycles from the last beat to ``dec_ready`` (workload run, LANES = 8, ``uci_tready`` high), with
the symbols back to back and 8,214 cycles apart:

.. list-table::
   :header-rows: 1

   * - subframe of 14,400 data LLRs
     - release 1.11
     - release 1.12
   * - eight users, no ACK/RI, rv 1 to 3: 64QAM K = 432 on 6 and 6 PRBs, QPSK K = 48 on 2, 2, 2
       and 2, QPSK K = 96 on 4, 16QAM K = 168 on 1, user order
     - 2,737 and 2,735
     - 2,022 and 2,020
   * - the same, descending order
     - 2,844 and 2,782
     - 2,069 and 2,067
   * - the same, shuffled order
     - 2,832 and 2,830
     - 2,077 and 2,055
   * - largest of the workload run's other subframes
     - 2,351
     - 2,322

The other small-block subframes of release 1.11 took 1,885 to 2,219 cycles, against 1,988 to
2,286. The ``uci_burst`` run's figure stays at 2,771 cycles.

Tests
-----

The errors run sweeps an abandonment over a combined block's read-back. A one-user set (QPSK
K = 40 on 3 PRBs, 6.5 passes) sends a subframe, then the next with its first beat 96 to 188
cycles after the last beat of the one before, every cycle, which covers the read-back from 104 to
179 cycles after that beat in this release and from 115 to 190 in release 1.11. The old
subframe must end abandoned with ``OVERRUN`` or collected, and the new one must be collected
with its own data. The same sweep beside a 16QAM user of K = 168 on 2 PRBs takes every third
cycle from 38 to 134, and an overrun made by ``uci_tready`` held low is followed by combined
subframes that must be collected. The workload run sends the eight-user subframe above in the
three orders and at both spacings, each held to 2,600 cycles. On release 1.11's copy the sweep
loses 34 subframes and the eight-user subframes take 2,735 to 2,844 cycles, which
``make test-revd-bench-release111`` requires. The sweep's window was found from the read-back's
own signals on copies; a later change of its timing would need the window found again.

Release 1.13: long blocks, full streams and clock roots
=======================================================

Release 1.13 changes revision D's rule for combining long blocks (``eco/rdm_revd_long.patch``,
after ``eco/rdm_revd_repeat.patch``), adds the subframes of review findings AA4, AA5 and AA8 to
the workload run, has the setup round choose revision D's clock roots against revision B's mean
arrivals, and lays revision D out anew. Revisions A to C1 stay as released and rebuild to their
hashes.

Long blocks
-----------

Release 1.12 combined a block of more than four rows from four passes at any length. The
read-back of 3 (K + 4) sums at six a cycle follows the data pass, and a full ACK vector makes that
pass slow, so one 16QAM user on 25 PRBs with K = 1,024 or 1,184 and Q'_ACK of 1,200 took 2,671
and 2,808 cycles. Without the ACK vector the column passes of such a block are faster than
combining as well, since from about 20 rows a column pass is bound by the lanes. Measured on that
user (rv 1 to 3), combining gains up to K = 592 (19 rows) and loses from K = 608 (20 rows), with
or without an ACK vector:

.. list-table::
   :header-rows: 1

   * - K (rows)
     - no ACK, combined / column passes
     - Q'_ACK 1,200, combined / column passes
   * - 608 (20)
     - 1,500 / 1,287
     - 2,340 / 1,856
   * - 1,024 (33)
     - 1,834 / 1,225
     - 2,671 / 1,844
   * - 1,184 (38)
     - 1,964 / 1,209
     - 2,808 / 1,846

A block of 20 rows or more now keeps its column passes, and shorter blocks are combined as
before. A first form of the rule, which combined such blocks only for users without ACK or RI
vectors, left a K = 200 block with the two symbols of one ACK bit at 2,610 cycles (review finding
AA8), so the rule keys on length alone.

Full streams
------------

The scratch region lies above the subframe's words in stream 0. When two K = 6,016 blocks and two
QPSK K = 40 blocks fill 1,020 of each stream's 1,024 words, the K = 40 blocks keep their column
passes in release 1.13, and the subframe takes up to 2,917 cycles. Release 1.14 mends it
(Release 1.14).

Clock roots
-----------

The mean register clock arrivals of revision D's timing models must stay within 50 ps of
revision B's at every corner (Clock tree). Release 1.12's layout took them 100 ps (``core_clk``)
and 71 ps (``fab_clk``) late at the slow corner, because its tree came out later than release
1.9's, for which the entry buffer had been chosen by hand. The setup round now chooses the roots
from the means that it reads (Closure). From one netlist to the next the means moved by more
than the limit: release 1.13's netlist with the old root read +0.134 ns and -0.146 ns at the
slow corner, and with the round's choice +0.025 ns and +0.007 ns.

Layout and sign-off
-------------------

Revision D was laid out anew (run r42). The record run gave SIGNOFF OPEN at both grades, with
every check passed but the goal on the workload run's ``collect_cycles`` (2,885 cycles, the
full-stream subframes), so revision D is not signed off. Its worst setup is +0.640 ns at 115 MHz
and +0.157 ns at 122.88 MHz, hold +0.056 ns, power 19.40 and 20.65 mW, cell area 1,009,051 um2
(735 under the bar), and the own clock check reads 2.604 / 0.474 ns at the slow corner, over the
aims of 2.45 and 0.42 ns. The mean clock arrivals of its timing models are within 25 ps of
revision B's at every corner.

Release 1.14: full streams
==========================

Release 1.14 gives revision D's small repeated blocks room for their scratch region when the
streams are nearly full (``eco/rdm_revd_full.patch``, after ``eco/rdm_revd_long.patch``), holds
the workload run's full-stream subframes to 2,600 cycles, adds three subframes to it, and lays
revision D out anew. Revisions A to C1 stay as released and rebuild to their hashes.

Room for the scratch region
---------------------------

The data pass now starts with the block setup sizing every block once, before the row reader
chooses its first user, which gives the subframe's words. A subframe of up to 872 words leaves at
least 152 free words above them, which holds the region of every block that combines (at most
19 rows, so at most 152 words), and nothing else changes.

Above 872 words the setup sizes the blocks a second time and names each user whose only block has
at most four rows, repeats its buffer eight times or more and finds no room above the subframe's
words. Such a block's region needs at most 32 words and the block itself holds at most 11. The
walk keeps the first 32 words of stream 0 that hold no named user: it starts at word 0, and a
named user that starts inside the kept words moves them past its own. Eight named users move them
by at most 42 words each, so the kept words end below word 368. The row reader holds back every
user whose words start in the kept words until the named blocks have ended, and takes the others
in the order of arrival as before. Each named block's read-back clears the kept words again, so
the users held back find them as the bank clear left them. In the subframe of review finding
AA4 the kept words are the first of user 0's, so user 0 waits for users 6 and 7.

Blocks of five to 19 rows and blocks of fewer passes keep release 1.13's rule there: the region
above the subframe's words if it fits, or else their column passes. Holding a user back costs
that user's reading during symbol 11, and a block of five passes gains less than that (review
finding AA11), while a block of two rows repeated eleven times gains over 600 cycles.

Review
------

The first form of the mend named every combining block in full streams, and the row reader took
the named users before all others and waited for them. A review run showed full subframes whose
region would have fitted at the top taking longer than on release 1.13: 16QAM C = 2, K = 5,184
on 20 PRBs with full ACK and RI vectors beside 16QAM K = 168 took 2,621 cycles against 2,230
(review finding AA9). Naming only the blocks without room still waited for them, and a second
review found subframes of exactly 14,400 data LLRs over the bound where the named block came last
in symbol 11, up to 2,648 cycles against 1,942 on release 1.13 (review finding AA10). With the
kept words and only blocks of at most four rows named, a third review found a large user with
full ACK and RI vectors held back behind a block of about five passes, up to 2,626 cycles against
2,158 (review finding AA11). Naming only blocks of eight passes or more mends it, and subframes
37 and 38 of the workload run and the reviews' cases cover all three.

Timing
------

The setup takes a block's end and the subframe's end a cycle late, from registers in bit
collection, so that the decision's late take no longer reaches the setup's sequence (release
1.13's layout started its timing ECO at -1.306 ns on that path). The full-stream flag is a
register, the first sizing loads each user's G' into the quotient, and the naming walk takes two
cycles a user with its decision from a register, so that neither the row reader's choice nor
the combine decision runs through the active set's multiplexers. The row reader takes one mask
of users to hold back, one gate on its choice.

Layout and sign-off
-------------------

Revision D was laid out anew. A first layout of the mend (run r44) passed every sign-off check
but the clock-pin slew at the typical corner, 153.07 ps on six pins of the row reader against
150 ps (section Closure, Long leaves). With the leaf span and the round's aims on revision B's
layout as the round reads D, the record run (run r45) gives SIGNOFF PASS at both grades. Its
worst setup is +0.736 ns at 115 MHz and +0.238 ns at 122.88 MHz, hold +0.055 ns, power
19.13 and 20.37 mW, cell area 1,008,215 um2 (1,571 under the bar), and the worst
clock pin 106.69 ps at the typical corner. The own clock check reads 2.512 / 0.420 ns at the
slow corner, 62 ps over the 2.45 ns aim for the insertion delay and at the 0.42 ns aim for the
skew. The mean clock arrivals of its timing models are within 44 ps of revision B's at every
corner (``fab_clk`` +0.044 ns at the slow corner).
