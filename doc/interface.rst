=========================
Bajada-VDFLL interface
=========================

This is what an integrator and a testbench see of the block: its ports, the
APB registers, the assistance and result packets, and the outcome wherever two
requests can meet on one address or resource. Arithmetic and scheduling are in
the specification (Bajada-VDFLL specification).

Ports
=====

Every input is registered at the edge of the block and every output comes from
a flop. No combinational path runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - main clock, 75 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - clk_core domain reset, low active
   * - ``clk_fe``
     - in
     - 1
     -
     - front-end sample clock, 16.384 MHz
   * - ``rst_fe_n``
     - in
     - 1
     - async
     - clk_fe domain reset, low active
   * - ``fe_i``, ``fe_q``
     - in
     - 2 each
     - clk_fe
     - samples, sign in bit 1 and magnitude in bit 0
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low active
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - transfer end and error
   * - ``assist_tdata``
     - in
     - 64
     - clk_core
     - assistance stream data
   * - ``assist_tvalid``, ``assist_tlast``
     - in
     - 1 each
     - clk_core
     - assistance stream controls
   * - ``assist_tready``
     - out
     - 1
     - clk_core
     - assistance stream ready
   * - ``result_tdata``
     - out
     - 64
     - clk_core
     - result stream data
   * - ``result_tvalid``, ``result_tlast``
     - out
     - 1 each
     - clk_core
     - result stream controls
   * - ``result_tready``
     - in
     - 1
     - clk_core
     - result stream ready
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - all
     - scan shift enable and scan mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - all
     - chain inputs (chain 0 clk_fe, 1 pclk, 2 to 7 clk_core)
   * - ``scan_out``
     - out
     - 8
     - all
     - chain outputs

Both streams follow AXI4-Stream: a beat moves on a rising edge of clk_core with
``tvalid`` and ``tready`` both high. Beats are little-endian 64-bit words. Bit
fields below are given as ``[high:low]`` of a 64-bit beat or a 32-bit register.

Registers
=========

Registers are 32 bits at word addresses (``apb_paddr[11:2]``). An access to an
address not listed, or a write to a read-only register, ends with PSLVERR and
changes nothing (reads return 0). Accesses end with no wait state, except in
the cases under Conflicts. The block decodes each transfer in its setup phase
and answers in the access phase, so ``apb_penable`` is not read, and no
register takes write data bits 31:30. Bits that no field names read as 0.
Configuration registers sit in the pclk domain and are copied to the core by
the configuration crossing. Status registers are copies of core values made by
the status crossing, which refreshes them on every round trip of its
handshake. A copy is at most 12 pclk plus 8 clk_core cycles old (under 0.5 us
at the nominal rates). presetn clears the copies, so they read 0 after it until
the first copy taken after presetn ends arrives, a few cycles later. No copy
taken before or during presetn is shown after it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x56444631
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``; [5:4] ``REPLAYS`` (R, 0 to 3)
   * - 0x008
     - ``CHAN_ENABLE``
     - RW
     - 0
     - [11:0] one enable a channel
   * - 0x00C
     - ``COH_LEN0``
     - RW
     - 0x02108421
     - [5c+4:5c] coherent length of channel c (c = 0 to 5), 1 to 20
   * - 0x010
     - ``COH_LEN1``
     - RW
     - 0x02108421
     - the same for channels 6 to 11
   * - 0x014
     - ``NOISE_REF``
     - RW
     - 71680
     - [19:0] noise variance of one component of a 1 ms sum
   * - 0x018
     - ``R_CODE_K``
     - RW
     - 0x3A980
     - [23:0] code residual variance at unit inverse SNR
   * - 0x01C
     - ``R_CARR_K``
     - RW
     - 0x30000
     - [23:0] carrier residual variance at unit inverse SNR and L = 1
   * - 0x020
     - ``Q_POS``
     - RW
     - 16
     - [15:0] process noise added to position diagonals each ms
   * - 0x024
     - ``Q_VEL``
     - RW
     - 64
     - [15:0] process noise added to velocity diagonals each ms
   * - 0x028
     - ``Q_BIAS``
     - RW
     - 16
     - [15:0] process noise added to the clock bias diagonal
   * - 0x02C
     - ``Q_DRIFT``
     - RW
     - 64
     - [15:0] process noise added to the clock drift diagonal
   * - 0x030
     - ``CARR_GAIN``
     - RW
     - 0xFE7F00
     - [23:0] signed, carrier NCO change per velocity unit, in 2^-8
   * - 0x034
     - ``P_INIT_POS``
     - RW
     - 0x40000
     - [19:0] initial position variance, in units of 2^8 words
   * - 0x038
     - ``P_INIT_VEL``
     - RW
     - 0x10000
     - [19:0] initial velocity variance, likewise
   * - 0x03C
     - ``P_INIT_BIAS``
     - RW
     - 0x40000
     - [19:0] initial clock bias variance, likewise
   * - 0x040
     - ``P_INIT_DRIFT``
     - RW
     - 0x10000
     - [19:0] initial clock drift variance, likewise
   * - 0x080
     - ``STATUS``
     - RO
     - 0
     - [0] running; [1] configuration transfer pending; [31:16] next live block
   * - 0x084
     - ``CHAN_VALID``
     - RO
     - 0
     - [11:0] channels holding a valid hand-over
   * - 0x088
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - [15:0] overruns
   * - 0x08C
     - ``GAP_COUNT``
     - RO
     - 0
     - [15:0] capture gaps
   * - 0x090
     - ``ASSIST_REJECT_COUNT``
     - RO
     - 0
     - [15:0] assistance packets discarded as malformed
   * - 0x094
     - ``ASSIST_LATE_COUNT``
     - RO
     - 0
     - [15:0] assistance packets discarded as late
   * - 0x098
     - ``RESULT_DROP_COUNT``
     - RO
     - 0
     - [15:0] result packets dropped with both buffers waiting
   * - 0x09C
     - ``UPDATE_SKIP_COUNT``
     - RO
     - 0
     - [15:0] scalar updates skipped for a non-positive innovation variance
   * - 0x0A0
     - ``EPOCH_COUNT``
     - RO
     - 0
     - [15:0] epochs run

Counters saturate at 65,535 and clear on ``rst_core_n`` and when ``RUN`` rises.

``RUN`` rising clears the block number, the gap-free count and the counters,
sets ``x`` to 0 and ``P`` to the diagonal of the ``P_INIT`` registers (each
shifted left by 8), and starts the ring with the next word out of the FIFO.
Channel hand-overs applied before ``RUN`` rose stay valid. Their coherent
intervals and replay floors restart at block 0, and their previous prompts are
cleared. ``RUN`` falling stops the engine once the running chain ends. The
coherent lengths, enables and ``REPLAYS`` are read once at the start of each
live pass. The other registers take effect at their next use, so they should
be changed with ``RUN`` at 0 when results must repeat exactly.

A channel enabled again after one or more blocks with its ``CHAN_ENABLE`` bit
at 0 needs a hand-over for the block at which it is enabled, because its
context has not moved over the blocks it missed. Until then its results are not
defined.

Assistance packets
==================

A packet is a header beat and its payload, with ``assist_tlast`` on exactly its
last beat. Header fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - type
   * - [55:48]
     - length in beats, header included
   * - [47:44]
     - channel, 0 to 11
   * - [43:28]
     - block ``B`` at which the packet applies
   * - [27:0]
     - 0

.. list-table::
   :header-rows: 1

   * - type
     - name
     - length
     - payload
   * - 0x00
     - ``SYNC``
     - 1
     - none; accepted and ignored
   * - 0x01
     - ``HANDOVER``
     - 5
     - beat 1 {``code_base``, ``carr_base``}; beat 2 {``code_frac``,
       ``carr_phase``}; beat 3 {``code_offset``, ``g2``, ``g1``, ``chip``,
       ``chip_prev``, 1'b0}; beat 4 [36:32] ``prn``, [12:8] ``epoch``,
       [7:0] ``bit_index``
   * - 0x02
     - ``LOS``
     - 3
     - beat 1 [55:32] ``uy``, [23:0] ``ux``; beat 2 [23:0] ``uz``
   * - 0x03
     - ``RATES``
     - 2
     - beat 1 {``code_base``, ``carr_base``}
   * - 0x04
     - ``DATABITS``
     - 2
     - beat 1 [39:32] base bit index, [31:0] bits

In beats 1 to 3 the first name is bits [63:32] and the second bits [31:0];
beat 3's low word is ``{g2[9:0], g1[9:0], chip[9:0], chip_prev, 1'b0}``. Bits not
named are 0 and are not checked. ``HANDOVER`` gives the channel's state ``S`` at
the start of block ``B`` (see the specification's channel context) and its
satellite's assisted rates, and sets ``carr_rate`` to ``carr_base``,
``code_rate`` to ``code_base`` and ``code_extra`` to 0 until the next epoch
writes new words. It makes the channel valid, starts its coherent interval and
its replay floor at ``B``, and clears its previous prompt. ``RATES`` sets the
bases only, and the words follow at the next epoch.

A packet is discarded and ``ASSIST_REJECT_COUNT`` counted when its type is
unknown, its channel is above 11, its length field is not the type's, or
``tlast`` comes before or after the beat that the length gives. A discarded
packet is skipped through its ``tlast`` and changes nothing.

Each beat of a well-formed packet is held in staging, and the packet is
committed on its correct ``tlast``. Staging holds one packet, so while a
committed packet waits ``assist_tready`` stays low once the two-entry input
buffer is full. With ``D = B - next live block`` taken as a 16-bit signed
number:

- ``D = 0``: applied when the engine is idle before the live pass over ``B``
  (at once while the engine is stopped, where the next live block is 0).
- ``D > 0``: held in staging until the engine is idle before the live pass over
  ``B``.
- ``D < 0``: discarded as late, and ``ASSIST_LATE_COUNT`` counted.

After ``rst_core_n`` ends the receiver discards beats through the next
``tlast``, since a packet may have been cut by the reset. A sender that was in
the middle of a packet when the reset came finishes it; a sender that was idle
sends one ``SYNC`` beat with ``tlast``. That discard is not counted.

Result packets
==============

Every epoch sends one result packet of 33 beats. Packets are built whole in
dump1 before their first beat leaves, so ``result_tready`` never stalls the
schedule. When both buffers are waiting, the new packet is dropped and
``RESULT_DROP_COUNT`` is counted.

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - 0
     - [63:56] 0x80; [55:48] 33; [47:32] block ``N``; [31:30] kind (0 live, 1
       replay); [29:28] replay index; [27] capture gap since the last packet
       built; [26] overrun since the last packet built; [25] packet dropped
       since the last packet built; [24] update skipped in this epoch;
       [23:12] channels whose code measurement was used; [11:0] channels whose
       carrier measurement was used
   * - 1 to 4
     - {``x[2i+1]``, ``x[2i]``} for i = 0 to 3, after the epoch
   * - 5 to 16
     - channel ``k = beat - 5``: [63:48] ``inv``; [47:24] ``z_code``;
       [23:0] ``z_carr`` (0 where the channel took no part)
   * - 17 to 28
     - channel ``k = beat - 17``: {``code_rate``, ``carr_rate``} written after
       the epoch (0 for a channel that is not valid)
   * - 29 to 32
     - {``P[2i+1][2i+1]``, ``P[2i][2i]``} for i = 0 to 3, after the epoch

Conflicts
=========

.. list-table::
   :header-rows: 1

   * - requests that can meet
     - outcome
   * - hand-over and a pass over the same channel context
     - a packet is applied only while the engine is idle between the chain and
       the next live pass, so it never meets a pass or a context store
   * - line-of-sight or rates write and an epoch reading the same row
     - applied only while idle, so every epoch of one millisecond sees the same
       rows
   * - data-bit write and the packer's wipe-off read
     - applied only while idle, before the live pass that first uses it
   * - two packets for the same channel and block
     - applied in arrival order; the later one wins field by field
   * - covariance bank read (port 1) and write (port 0) of one address
     - never issued at one edge; the sequencer spaces dependent accesses by the
       six-cycle loop
   * - correlator, sequencer and result sender on the dump1 port
     - fixed priority in that order; a requester waits until granted
   * - result buffer being written and being sent
     - a buffer is written only when free and sent only when complete
   * - capture write and correlator read of the ring
     - the slot being written is never read, and block ``N`` is read only after
       its last word is written
   * - APB configuration write while a configuration transfer is in flight
     - the write is held with wait states until the transfer completes, then
       starts a new transfer
   * - APB read of a status register while clk_core is in reset
     - ends with PSLVERR and read data 0
   * - APB configuration write while clk_core is in reset
     - accepted in the pclk registers; the core loads it when its reset ends
   * - APB access in the cycles after ``presetn`` ends
     - held with wait states until the APB logic is out of reset, then served
   * - ``RUN`` written while a chain is running
     - rising takes effect at once only when stopped; falling stops after the
       chain, and ``RUN`` written back to 1 cancels the stop if its transfer
       reaches the core before the chain ends
