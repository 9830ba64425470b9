=====================================
Crossfield-RDM interface
=====================================

This document describes everything that can be seen at the ports and registers of
Crossfield-RDM (``rdm``). It is written so that the block can be verified from it. Field
formats follow 3GPP TS 36.211, "Physical channels and modulation", and 3GPP TS 36.212,
"Multiplexing and channel coding", where a section is cited.

Ports
=====

All ports are single-edge, active high unless the name ends in ``_n``. The block has two
asynchronous clocks, ``core_clk`` (115 MHz) and ``fab_clk`` (100 MHz).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 8.695 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, asserted asynchronously, released through a synchronizer
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 10 ns
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, asserted asynchronously; released on a ``fab_clk`` edge in revision D (Resets), through a synchronizer in revisions A to C1
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation; 1 bypasses the reset synchronizers and blocks SRAM accesses
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - scan chains; ``scan_out`` is driven low in the RTL and connected by scan insertion
   * - ``llr_tvalid``, ``llr_tready``
     - in, out
     - 1
     - core
     - LLR stream handshake (AXI4-Stream)
   * - ``llr_tdata``
     - in
     - 20
     - core
     - four LLRs, LLR k in bits 5k+4:5k, k = 0 first in sequence
   * - ``llr_tuser``
     - in
     - 7
     - core
     - bits 2:0 user, bits 6:3 data symbol (0 to 11)
   * - ``llr_tlast``
     - in
     - 1
     - core
     - last beat of one user's block in one symbol
   * - ``uci_tvalid``, ``uci_tready``
     - out, in
     - 1
     - core
     - ACK/RI stream handshake (AXI4-Stream)
   * - ``uci_tdata``
     - out
     - 20
     - core
     - four LLRs, LLR k in bits 5k+4:5k
   * - ``uci_tuser``
     - out
     - 5
     - core
     - bits 2:0 user, bit 3 kind (0 ACK, 1 RI), bit 4 aborted
   * - ``uci_tlast``
     - out
     - 1
     - core
     - last beat of one coded ACK or RI vector
   * - ``dec_rd_en``, ``dec_rd_addr``
     - in
     - 1, 10
     - core
     - decoder read request and word address
   * - ``dec_rd_sys``, ``dec_rd_par1``, ``dec_rd_par2``
     - out
     - 60 each
     - core
     - the addressed word of the systematic, parity 1 and parity 2 streams
   * - ``dec_ready``
     - out
     - 1
     - core
     - the stream banks hold a collected subframe and belong to the decoder
   * - ``dec_release``
     - in
     - 1
     - core
     - the decoder's loader returns the banks
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, level, high while any enabled status bit is set

Every input is sampled by a register and every output is driven by a register, so each
port has a full cycle less its budget inside the block.

LLR values
----------

An LLR is a 5-bit two's-complement number. The block treats every value symmetrically in
the range -15 to +15. An input value of -16 is read as -15. Zero is an erasure: it is
what the decoder reads for a punctured, null or placeholder position. Descrambling changes
the sign of an LLR where the scrambling bit is 1. Combining repeated positions adds LLRs
and saturates the sum to the range -15 to +15.

Configuration
=============

The AHB-Lite slave holds one configuration of up to eight users. Software writes it and then
commits it. The block uses a committed set from the first beat of the next subframe on, so
software can commit the set of subframe N+1 at any time while subframe N is received and
collected.

Registers
---------

Registers are 32 bits wide at word addresses ``haddr[11:2]``. ``hsize`` is ignored and every
access is a word access. Addresses that are not listed read as zero and ignore writes. Bits
that are not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 31:8 0x52_444D; 7:0 ``revision``, 0x02 in revisions A, B and C, 0x03 in revisions C1 and D
   * - 0x004
     - ``CELL``
     - RW
     - 8:0 ``cell_id`` (N_ID^cell, 0 to 503); 19:16 ``subframe`` (0 to 9)
   * - 0x008
     - ``COMMIT``
     - RW
     - 0 ``commit``: writing 1 starts a commit; reads 1 while a commit is in flight
   * - 0x00C
     - ``RESULT``
     - RO
     - 1:0 result of the last commit: 0 none since reset, 1 accepted, 2 refused, 3 discarded
   * - 0x010
     - ``IRQ_STATUS``
     - R/W1C
     - status bits below; writing 1 clears a bit
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - one enable for each status bit (8:0 in revisions C1 and D, 7:0 in the others)
   * - 0x018
     - ``USER_EN``
     - RW
     - 7:0 one enable for each user
   * - 0x100 + 0x20u
     - ``U_MOD``
     - RW
     - 4:0 ``nprb`` (1 to 25); 9:8 ``mod`` (1 QPSK, 2 16QAM, 3 64QAM); 13:12 ``rv`` (0 to 3)
   * - 0x104 + 0x20u
     - ``U_RNTI``
     - RW
     - 15:0 ``rnti``
   * - 0x108 + 0x20u
     - ``U_ACK``
     - RW
     - 10:0 ``q_ack`` (Q'_ACK, coded ACK modulation symbols); 17:16 ``ack_kind``
   * - 0x10C + 0x20u
     - ``U_RI``
     - RW
     - 10:0 ``q_ri`` (Q'_RI); 17:16 ``ri_kind``
   * - 0x110 + 0x20u
     - ``U_CB0``
     - RW
     - 12:0 ``k_plus``; 18:16 ``c`` (code blocks, 1 to 4); 22:20 ``c_minus``
   * - 0x114 + 0x20u
     - ``U_CB1``
     - RW
     - 12:0 ``k_minus``; 21:16 ``f`` (filler bits)

Every register resets to zero. ``mod`` gives Qm = 2, 4 or 6. The kinds of ``ack_kind`` and
``ri_kind`` are 0 for a one-bit vector, 1 for a two-bit vector and 2 for a longer, block-coded
vector; they select the placeholders below. A kind of 3 acts as 2. The code blocks of a user follow TS 36.212,
5.1.2: blocks 0 to ``c_minus`` - 1 have K = ``k_minus`` and the rest K = ``k_plus``, and block
0 begins with ``f`` filler bits.

``revision`` is the revision of the block's function. It is 0x01 for the ACK/RI pass of
releases 1.0 and 1.1 and 0x02 for the pass of release 1.2 on, which this document describes.
Release 1.2's own layouts read 0x01 although they have the newer pass, so software can't tell
them from release 1.1's. When full ACK and RI vectors are configured, software that reads 0x01
must therefore have the source send the first beat of symbol 11 at least one SC-FDMA symbol
period (71.4 us, 8,214 cycles of ``core_clk``) after the first beat of symbol 10, as release 1.1
needs. From revision 0x02 on no spacing is needed.

Status bits
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - bit
     - name
     - set when
   * - 0
     - ``DONE``
     - a subframe is collected and ``dec_ready`` rises
   * - 1
     - ``OVERRUN``
     - a subframe is abandoned because the next subframe's first beat came before its collection ended
   * - 2
     - ``LATE_RELEASE``
     - the decoder still held the banks when the subframe's last beat was in the store, so collection waited for ``dec_release``
   * - 3
     - ``DROP``
     - beats were dropped: their user is not enabled, or no committed set is valid
   * - 4
     - ``FORMAT``
     - a subframe failed: a symbol tag out of order, a block of the wrong length, or a block left unfinished
   * - 5
     - ``COMMIT_OK``
     - a commit was accepted
   * - 6
     - ``COMMIT_REFUSED``
     - a commit was refused
   * - 7
     - ``COMMIT_DISCARDED``
     - a commit was lost to a reset of the core domain
   * - 8
     - ``DONE_LOST``
     - revisions C1 and D only: a ``DONE`` event arrived while bit 0 was set and was not cleared in that cycle

Status events are raised in the core domain and reach ``IRQ_STATUS`` through a handshake
within 20 ``fab_clk`` cycles of the event. An event that repeats before software clears its bit is counted once.
``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It follows the register one
``fab_clk`` cycle later.

Revision C1 adds ``DONE_LOST`` so that software which services ``DONE`` late can tell that it
missed a subframe, and revision D, which implements the C1 copy of the RTL, has it too. The bit
is set in the cycle in which a ``DONE`` event reaches the register while ``DONE`` is already
set, unless the write that completes in that cycle clears ``DONE``. So a ``DONE`` that arrives
while software clears bit 0 sets bit 0 again and is not lost. Like every status bit,
``DONE_LOST`` is cleared by writing 1, a set in the same cycle wins over the clear, and a read
returns the value that the register takes at the end of the read's address phase.
``IRQ_ENABLE`` bit 8 is its enable and reads back like the other enable bits, through the read
bypass too. Revisions A, B and C have neither bit: bit 8 of both registers reads 0 and
ignores writes there.

Commit
------

Writing 1 to ``COMMIT`` copies the configuration registers into the core's pending set.
``COMMIT`` reads 1 until the handshake has ended, typically within 60 fabric cycles. A write
of 1 while a commit is in flight is ignored. A write to ``CELL``, ``USER_EN`` or a user register
while a commit is in flight is held with wait states (``hreadyout`` low in its data phase) until
the commit has ended, so the committed set never mixes two configurations. Reads are never
held. ``RESULT``, ``COMMIT_OK`` and ``COMMIT_REFUSED`` change together with ``COMMIT``'s fall to
0, so a read of any of them after ``COMMIT`` has read 0 shows the commit's result. A commit
written while the core is in reset, or before its release has reached the fabric, waits for the
core and then goes through, with ``COMMIT`` reading 1 meanwhile. A configuration write behind
it is held, and the bus with it, until the core has left reset and the commit has ended, so
software that drives ``core_rst_n`` through the same bus reads ``COMMIT`` as 0 before it writes
the configuration. A commit written within two ``fab_clk`` cycles after ``core_rst_n`` falls,
before the assertion has reached the fabric, may be discarded like one in flight (``RESULT`` =
3, ``COMMIT_DISCARDED``). Since ``q_ri`` is at most 48 ``nprb``, G' (below) is at least 96
``nprb`` and never below ``c``.

The core checks the set before it accepts it. A set is refused, with ``RESULT`` = 2 and
``COMMIT_REFUSED``, when for some enabled user ``mod`` is 0, ``nprb`` is 0 or over 25, ``c``
is 0 or over 4, ``c_minus`` is over ``c``, a used K is below 40 or over 6144 or not a
multiple of 8, ``f`` is not below the first block's K, or ``q_ack`` or ``q_ri`` is over
48 ``nprb``; or when the enabled users together need more
than 1,536 store words or more than 1,024 words in a stream (capacities below). A refused set
is dropped and the pending set stays as it was. An accepted set replaces the pending set,
with ``RESULT`` = 1 and ``COMMIT_OK``. A set with no user enabled passes the check and is
accepted; every beat is then dropped with ``DROP`` and nothing is collected. The pending set becomes the active set at the first beat
of the next subframe. A commit accepted after that first beat waits for the subframe after.

Capacities
----------

User u needs 12 ``nprb`` Qm store words. Code block r of K bits needs
W = ceil(32 R / 12) words in each of the three streams, with R = ceil((K + 4) / 32). The
examples below show what fits.

.. list-table::
   :header-rows: 1

   * - allocation
     - store words of 1,536
     - stream words of 1,024
   * - 16QAM, 25 PRBs, two blocks of K = 3,072
     - 1,200
     - 518
   * - 64QAM, 21 PRBs, one block of 6,144 and one of 4,032
     - 1,512
     - 515 + 339 = 854
   * - 64QAM, 25 PRBs
     - 1,800 (refused)
     -
   * - three blocks of K = 4,928
     -
     - 3 x 414 = 1,242 (refused)

LLR input
=========

One subframe has twelve data symbols, numbered 0 to 11 (the SC-FDMA symbols that carry
PUSCH data, the demodulation reference symbols left out). In each symbol every enabled user
sends one block of 3 ``nprb`` Qm beats, which is its M_sc Qm LLRs (M_sc = 12 ``nprb``)
in the order of TS 36.212, 5.2.2.8, that is row 0 to M_sc - 1 of the interleaver matrix
column for that symbol, and the Qm bits of each row in order. ``llr_tlast`` marks the last
beat of each block. The users of one symbol may come in any order, but one user's block is
never interleaved with another's, and all blocks of symbol j come before any of symbol j + 1.
The source may pass on each symbol as it is received or send the symbols back to back. The
collection bounds below hold for either, with ``uci_tready`` high. With a block that reads
``revision`` 0x01, software keeps the spacing given under Registers.

A beat with symbol 0 that follows a beat with another symbol, or that is the first accepted
since reset, starts a new subframe. At that beat the pending set becomes active. A subframe
is complete when the block of symbol 11 of every enabled user has ended.

``llr_tready`` is low while ``core_rst_n`` is asserted and during a core reset's
synchronization, and for one cycle after most beats, since a beat writes four store words
and two of them share an SRAM. A row read of the store in the same cycle wins over the beat's
write, so ``llr_tready`` can stay low for more cycles. A subframe starts when its first beat
leaves the input register, once the beats before it are in the store, which holds
``llr_tready`` low for up to four cycles while no row read delays them. Otherwise the input
accepts at least one beat every two cycles while it is not held off by row reads.

Beats are dropped, with ``DROP``, when their user is not enabled in the active set or when
no active set is valid. A subframe fails, with ``FORMAT``, when a symbol tag goes backwards or
skips, when ``llr_tlast`` comes early or late, or when a new subframe starts before the old one
is complete. The rest of a failed subframe's beats are dropped, and it is never collected.
Beats that follow a complete subframe before the next subframe's first beat have no effect and
set ``FORMAT``, not ``DROP``, and the complete subframe is still collected.

Descrambling
------------

The scrambling sequence of TS 36.211, 7.2, is started for each user at the subframe's first
beat from c_init = ``rnti`` 2^14 + ``subframe`` 2^9 + ``cell_id`` (codeword 0,
TS 36.211, 5.3.1). Bit i of a user's sequence descrambles the user's i-th LLR of the
subframe, i = 0 at row 0, bit 0 of symbol 0.

ACK and RI positions follow TS 36.212, 5.2.2.8. In column j of the matrix the ACK vector
occupies the bottom n_j rows, with n_j = max(0, ceil((``q_ack`` - a_j) / 4)) and a_j = 0, 1, 2
and 3 for columns 2, 9, 8 and 3. RI occupies columns 1, 10, 7 and 4 in the same way with
``q_ri``. Within the Qm LLRs of one ACK or RI position, bit b is handled by the vector's
kind:

.. list-table::
   :header-rows: 1

   * - kind
     - bit 0
     - bit 1
     - bits 2 and up
   * - 0 (one bit, placeholders y and x)
     - descrambled
     - descrambled with the scrambling bit of bit 0
     - set to 0
   * - 1 (two bits, placeholders x)
     - descrambled
     - descrambled
     - set to 0
   * - 2 (block coded)
     - descrambled
     - descrambled
     - descrambled

ACK/RI output
=============

When symbol 10 of a subframe is complete, the block sends each enabled user's coded ACK
vector and then its coded RI vector, user 0 first, leaving out empty vectors. A vector holds
Q' Qm LLRs: the coded modulation symbols k = 0 to Q' - 1 in the order of TS 36.212, 5.2.2.8
(row M_sc - 1 - floor(k/4), columns 2, 9, 8, 3 for ACK and 1, 10, 7, 4 for RI), each with
its Qm bits in order, as descrambled above. Each beat carries four LLRs. The last beat of a
vector has ``uci_tlast`` and is padded with zero LLRs. ``uci_tuser`` gives the user and kind
on every beat of the vector, with the aborted bit 0.

The output follows AXI4-Stream: once ``uci_tvalid`` is high it stays high, with ``uci_tdata``,
``uci_tuser`` and ``uci_tlast`` stable, until ``uci_tready`` takes the beat. The vectors leave
at up to one beat a cycle. A FIFO of 16 beats lets the control decoder hold ``uci_tready`` low
for a while without delaying anything. While ``uci_tready`` is low the pass stops once the
FIFO's 16 beats are full, and the LLR input and the data pass go on without it. Collection,
counted from the end of symbol 10, then ends at most as many cycles later than with
``uci_tready`` high as there were cycles in which a beat waited with ``uci_tvalid`` high and
``uci_tready`` low. (Counted from the last beat it can be later by more, because a stopped pass
lets symbol 11 in sooner.) Held low long enough, the subframe is abandoned at the next
subframe's first beat, as below.

If a subframe is abandoned while one of its vectors is partly sent, the beats queued when the
new subframe starts (LLR input), at most 16, are sent and are followed by one beat with
``uci_tlast`` = 1, the aborted bit set, the same user and kind, and zero data. Vectors not begun
are not sent. A subframe that fails after symbol 10 still sends its vectors, unless the next
subframe's first beat stops the pass as for an abandonment, without ``OVERRUN``.

Stream banks
============

Each of the three streams (systematic, parity 1, parity 2) is 1,024 words of twelve LLRs,
LLR s of a word in bits 5s+4:5s. The code blocks of the enabled users lie one after the other,
user 0 first and each user's blocks in order, each beginning on a word boundary. Block r of
the subframe begins at word B_r, the sum of W over the blocks before it.

Within a block, let K be its size, D = K + 4, R = ceil(D / 32), K_pi = 32 R and N_D = K_pi - D.
Position n = 32 rr + cc (row rr, column cc, 0 to K_pi - 1) of sub-block interleaver input
stream y^(i) of TS 36.212, 5.1.4.1.1, is stored at offset o = cc R + rr of that stream's share,
that is word B_r + floor(o/12), LLR o mod 12. Position n = N_D + k holds d_k^(i), the decoder's
bit k of stream i. The first N_D positions hold the dummy bits, and the first ``f`` positions
after them hold the filler bits of streams 0 and 1 in block 0, and all of them read as zero.
For example, a block of K = 40 has R = 2, N_D = 20, and d_0^(0) at n = 20, offset 40, word
B_r + 3, LLR 4.

Each position holds the LLRs that rate matching sent to it, added in the order in which they
come in the data sequence and saturated to the range -15 to +15 after each addition, or zero if
none. Rate matching follows TS 36.212, 5.1.4.1.2, for the uplink: N_cb = K_w = 3 K_pi,
k_0 = R (24 rv + 2), null positions are skipped, and G' = 12 M_sc - ``q_ri`` and
E_r = Qm floor(G'/C) for r up to C - (G' mod C) - 1 and Qm ceil(G'/C) after it. The user's data
LLRs are read out of the matrix row by row, TS 36.212, 5.2.2.8 in reverse: row 0 first,
columns 0 to 11, the Qm bits of each entry, leaving out the RI entries. ACK entries give
zero LLRs. The user's data sequence of G = G' Qm LLRs is cut into the E_r of its blocks in
order.

Decoder read port
=================

The banks belong to the block until it raises ``dec_ready``, and to the decoder from then until
it pulses ``dec_release``. While ``dec_ready`` is high, a read with ``dec_rd_en`` high and word
address ``dec_rd_addr`` at rising edge n drives that word of the three streams on
``dec_rd_sys``, ``dec_rd_par1`` and ``dec_rd_par2`` after edge n + 3. The loader can read one
address every cycle. The outputs hold the last read word until the next read's data replaces
it or a core reset clears them to zero. ``dec_rd_en`` is ignored while ``dec_ready`` is low.

``dec_release`` high at an edge while ``dec_ready`` is high makes ``dec_ready`` fall after that
edge. A read in the same cycle as the release still returns its data. The block then clears
all 1,024 words of every stream to zero, which takes 512 cycles, before it collects the next
subframe. ``dec_release`` while ``dec_ready`` is low is ignored.

The same clear follows the release of ``core_rst_n``, so ``dec_ready`` is low for at least 512
cycles after a core reset.

Sequencing
==========

Collection of a subframe starts when the subframe is complete and the banks are clear and not
the decoder's. In revision D it starts once symbol 10 is complete and the banks are clear and not
the decoder's, and takes the users in the order in which their blocks of symbol 11 are stored,
each as soon as its block is in the store. In streams of more than 872 words a user whose words
start where small repeated blocks keep their scratch region waits until those blocks are
collected (specification, Release 1.14). It ends, and ``dec_ready`` rises with
``DONE``, when every LLR of the data pass is in the banks and the ACK/RI vectors of that
subframe have all been queued for output. If the
subframe is complete while the decoder still holds the banks, collection waits for
``dec_release`` and the clear, and ``LATE_RELEASE`` is set. The block decides this when the
subframe's last beat is in the store, a few cycles after the port took it, so a release within
24 cycles after the last beat is taken may or may not set ``LATE_RELEASE``. In revision D a
release between the end of symbol 10 and the last beat also holds collection back, for the
release and the clear, without setting it.

The collection bounds are stated for ``LANES`` = 8. Every legal subframe of 14,400 data LLRs is
to be collected within 2,600 cycles of its last beat, and every legal subframe within one
symbol period (about 8,200 cycles), while ``uci_tready`` is high; subframes outside the
standard can take longer (specification, Subframes outside the standard). Revision D meets the
2,600-cycle bound for the sustained workload, the subframes with full ACK and RI vectors, those
of small repeated blocks and those that fill the streams that its workload run sends, with each
symbol's blocks in user, descending, random or a fixed order and the symbols back to back or a
period apart. The largest of these is 2,324 cycles. This is a bound measured on those subframes
and on review sweeps of full streams (specification, Known limits).
In revisions A to C1 the
data pass starts at the last beat and the ACK/RI rows that are not read before it wait for the
whole data pass, so with a full ACK vector and the symbols back to back a 14,400-LLR subframe
takes up to 3,622 cycles, with full ACK and RI vectors for two users up to 4,175, and with small
repeated blocks up to 4,057; there the 2,600-cycle bound holds for subframes with ACK/RI vectors
only with the symbols a symbol period apart.
Every subframe must be collected before the next subframe's first beat, one symbol period
later. A subframe that is not collected by then is abandoned with
``OVERRUN``: its data pass stops, its open ACK/RI vector is closed as aborted, and it never
raises ``dec_ready``. If the block owns the banks they are cleared for the new subframe. If the
decoder still holds them, the banks and ``dec_ready`` stay as they are, and the new subframe is
collected after the release and clear as usual.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - a row read of the store and an LLR beat's store write
     - the read goes first, the beat waits (``llr_tready`` low)
   * - a decoder read and any access of the block to the banks
     - cannot meet: the block does not touch the banks while ``dec_ready`` is high
   * - ``dec_release`` and a read
     - the read returns its data, then the banks are cleared
   * - two AHB transfers to one register, write then read
     - the read returns the new value
   * - a commit and a subframe's first beat
     - the commit takes effect only if its handshake ended before the beat; otherwise at the next subframe
   * - the end of a collection and the next subframe's first beat within six cycles of each other
     - either outcome: the subframe is collected, or it is abandoned with ``OVERRUN``
   * - a commit write and a commit in flight
     - the write is ignored
   * - a write to a configuration register and a commit in flight
     - the write waits until the commit ends
   * - two status events in one cycle
     - both are set
   * - a status event and a write of 1 to its bit of ``IRQ_STATUS``
     - the bit stays set
   * - in revisions C1 and D, a ``DONE`` event and a write of 1 to bit 0 of ``IRQ_STATUS``
     - ``DONE`` stays set and ``DONE_LOST`` is not set

Resets
======

Each domain has its own reset. A reset is asserted asynchronously and must be at least 50 ns
long (five ``fab_clk`` cycles), which covers three cycles of the slower clock and the
synchronizers. The core reset is released through a two-register synchronizer. The fabric reset
is AHB-Lite's HRESETn: in revision D it must be released on a ``fab_clk`` edge, at most 5.0 ns
after the edge at the pin and not before the clock's mean arrival at the registers, which the
timing models give by corner, and the AHB slave takes it directly, so a transfer whose address
phase is sampled at the first edge after the release works as any other. In revisions A to C1
the fabric reset, too, is released through a synchronizer, and may be released at any time: a
transfer sampled at the first or the second ``fab_clk`` edge after the release then completes
with no wait state and OKAY but has no effect (a write is lost and a read returns 0).

A core reset clears the core: no active or pending set, no subframe in progress, the ACK/RI
FIFO empty, ``uci_tvalid`` and ``dec_ready`` low, ``dec_rd_sys``, ``dec_rd_par1`` and
``dec_rd_par2`` zero, and the bank clear started at its release.
``llr_tready`` stays low until the reset is released and synchronized. A commit in flight is
discarded, and the fabric side sets ``RESULT`` = 3 and ``COMMIT_DISCARDED``. Beats that arrive
after the reset and before the next commit are dropped with ``DROP``.

A fabric reset clears every register of the AHB slave, ``IRQ_STATUS`` and ``IRQ_ENABLE``
included (bit 8 of both in revisions C1 and D), so ``irq`` is low. A core reset alone leaves both
registers as they are. The core keeps its active and pending sets. A commit that the core has not yet taken at the
fabric reset is discarded: its set never becomes active, and the pending set stays as it was
before that commit.

The core takes a commit's set into its pending set when it sees the fabric drop the request,
and the fabric ends the commit (``COMMIT`` reads 0, ``RESULT`` is written) a few cycles later,
when it sees the acknowledge drop. A reset in those few cycles (up to 10 fabric cycles before
``COMMIT`` reads 0) finds the commit taken: a fabric reset leaves the new set pending, and a core
reset leaves ``RESULT`` = 1 although the core, being reset, has dropped every set. After any
reset of either domain software commits again. During a fabric reset ``hreadyout`` is high, as AHB-Lite requires, ``hrdata`` is zero
and transfers have no effect.

A reset of either domain also resets both ends of the configuration and status handshakes, so
no half-finished transfer survives it. Status events in flight at a reset are lost.

Scan
====

With ``test_mode`` = 1 the reset synchronizers are bypassed and the SRAMs are not accessed.
With ``scan_en`` = 1 every register shifts: chain i runs from ``scan_in[i]`` to
``scan_out[i]``, each chain within one clock domain. Both clocks run at 25 MHz in shift.
