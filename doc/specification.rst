==========================
Bajada-VDFLL specification
==========================

Bajada-VDFLL is the vector delay- and frequency-locked tracking engine of an
assisted GPS L1 C/A receiver. It captures 2-bit I/Q samples from the RF
front-end, correlates up to 12 satellites against their own code and carrier
replicas, and closes every channel through one navigation Kalman filter with
eight states (position, velocity, clock bias and clock drift). The filter writes
the channels' NCO words back, and buffered sample blocks can be replayed under
the refined words for long coherent sums.

The block is flat, in sky130hd, with ten SRAM macros, and is signed off at
75 MHz at ss, 1.60 V, 100 C. This document is the plan: it gives the units and
their pipelines, the number formats, the millisecond schedule, the memories,
clocks and resets, the modes, and the floorplan and clocking. What is seen at
the ports and registers is in the interface document (Bajada-VDFLL interface).

Units and data flow
===================

Samples move west to east through the block.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
     - memories
   * - ``sample_capture``
     - clk_fe
     - port registers, decimation by 4, packing 8 samples a word, FIFO write side
     - 4-word FIFO in flops
   * - ``sample_ring``
     - clk_core
     - FIFO read side, block and word counters, ring writes and reads
     - ring0 to ring3
   * - ``correlator``
     - clk_core
     - 12 channel contexts, carrier and code NCOs, C/A generators, E/P/L sums
     - none
   * - ``residual_packer``
     - clk_core
     - data-bit wipe-off, coherent sums, discriminators, noise variance
     - dump0
   * - ``matrix_array``
     - clk_core
     - ``LANES`` multiply-accumulate lanes, reciprocal
     - cov0 to cov3
   * - ``filter_sequencer``
     - clk_core
     - millisecond schedule, time and measurement updates, NCO words, packets
     - dump1 (states and result buffers)
   * - ``assist_receiver``
     - clk_core
     - assistance stream, packet checks, staging
     - none
   * - ``result_sender``
     - clk_core
     - result stream from the dump1 buffers
     - none
   * - ``apb_registers``
     - pclk, clk_core
     - register file, configuration and status crossings
     - none

The first synthesis (run r02, ``LANES`` = 2, sky130hd ss Liberty) gave
these cell counts, which replace the plan's estimates:

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - synthesized
   * - ``sample_capture``
     - 700
     - 494
   * - ``sample_ring``
     - 900
     - 795
   * - ``correlator`` with its 12 contexts
     - 8,500
     - 9,558
   * - ``residual_packer`` with its divider
     - 3,500
     - 9,926
   * - ``matrix_array`` with the reciprocal
     - 14,500 at four lanes
     - 17,638 at two lanes (27,520 at four)
   * - ``filter_sequencer`` with its matrix routines
     - 4,500
     - 5,573
   * - ``assist_receiver``
     - 1,500
     - 1,357
   * - ``result_sender``
     - 1,500
     - 588
   * - ``apb_registers``
     - 2,500
     - 2,320
   * - wrappers and the dump1 arbiter
     - 500
     - about 300
   * - total
     - about 38,000
     - 48,526

At four lanes the block came to 57,002 cells, so ``LANES`` is 2, the value
nearest the planned 40,000. The multipliers are larger than planned (about
6,000 cells a lane with their operand and rounding logic), and the packer
carries a second multiplier for the variances. The planned size of the block
is therefore about 48,500 cells, within the locked ceiling of 80,000. Two
lanes cost about 30 cycles a scalar update against four (see Cycle count).
The pipeline stages added later for timing (run r03 onwards) bring the block
to about 52,000 cells.

The wrappers ``sram_512x32``, ``sram_256x32``, ``clock_gate``,
``synchronizer`` and ``reset_synchronizer`` hold every macro, clock gate and
synchronizer cell, so that the units contain none of them directly.

Sample path
===========

Port samples
------------

``fe_i[1:0]`` and ``fe_q[1:0]`` are sign and magnitude: bit 1 is the sign (1 is
negative) and bit 0 the magnitude, so a sample is one of -3, -1, +1, +3. They are
registered on every rising edge of clk_fe.

Decimation
----------

Four consecutive port samples form one decimated sample. The phase counter
starts at 0 when the clk_fe logic leaves reset, which is on the second rising
edge of clk_fe after ``rst_fe_n`` rises (the reset synchronizer). The first port
sample taken is the one present at the third rising edge, and it is the first
of decimated sample 0. With ``v0`` to ``v3`` the four
values of one component, the sum ``s = v0 + v1 + v2 + v3`` (between -12 and
+12) is requantized as::

    sign = (s < 0)
    mag  = (|s| >= 4)

A decimated sample is 4 bits, ``{i_sign, i_mag, q_sign, q_mag}``. Eight of them
form a 32-bit word, the first in bits 3:0 and the eighth in bits 31:28. One word
is completed every 32 clk_fe cycles (1.953 us).

FIFO and crossing
-----------------

Each completed word is written into a 4-entry FIFO held in clk_fe flops. The
write and read pointers are 3-bit Gray counts, each passed to the other domain
through a ``synchronizer``. The core side reads a word only when the
synchronized write pointer shows it, so the data word itself is qualified by the
pointer and needs no synchronizer. The core pops a word within four cycles of
its arrival whether or not the engine runs (words are dropped while the engine
is stopped), so the FIFO never fills.

The write pointer is synchronized through three flops and the clk_fe reset
state through two. A reset of clk_fe clears the write pointer at once, and the
core side must see the reset before the cleared pointer, or it could read stale
words (the pointer can jump by several Gray steps). With one stage more on the
pointer, the reset state arrives no later than the pointer, and the core clears
its read side first.

Blocks and the ring
-------------------

A block is 512 words (4,096 samples, one millisecond). The ring has four slots,
one per macro: block ``b`` is written to ``ring[b mod 4]`` at addresses 0 to
511 in arrival order. The block number is a 16-bit count that starts at 0 with
the first word after the engine starts (``CTRL.RUN`` set) and wraps.

The slot being written is never read. The live pass over block ``N`` starts only
after the write of its word 511 into ``ring[N mod 4]`` has completed (the cycle
after the macro's write edge), so a capture write and a correlator read never
meet in one macro. While block ``N+1`` is written, blocks ``N``, ``N-1`` and
``N-2`` can be read.

A capture gap is a loss of continuity in the sample stream, which happens when
the clk_fe domain enters reset while the engine runs. If clk_fe is already in
reset when ``RUN`` rises, the first word after its reset ends is word 0 of
block 0 and there is no gap. On a gap the partly written block is discarded
(its word count restarts at 0, and its block number is kept for the next
complete block), the gap-free block count is cleared, every channel is marked
invalid, and ``GAP_COUNT`` is incremented. An invalid channel takes part in no
pass and no update until a new hand-over is applied to it. The gap is reported
in the next result packet's flags. In a running chain, the gap takes effect at
the next update, NCO word or replay pass. The exact point, and whether a block
whose last word meets the gap completes, are free.

The gap-free block count counts complete blocks since the engine started or
since the last gap, saturating at 15. Replays reach back only over gap-free
blocks: the number of replays run after live block ``N`` is
``min(R, gapfree - 1)``, where ``gapfree`` includes block ``N``.

Correlator
==========

Channel context
---------------

Each of the 12 channels has a context in flops. The part that moves with the
samples is the NCO state ``S``. The rest is written by the sequencer.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``carr_phase``
     - 32
     - carrier phase, cycles times 2^32, unsigned, part of S
   * - ``code_frac``
     - 32
     - code phase fraction, chips times 2^32, unsigned, part of S
   * - ``chip``
     - 10
     - prompt chip index, 0 to 1022, part of S
   * - ``g1``, ``g2``
     - 10 each
     - G1 and G2 registers for the prompt chip, part of S
   * - ``chip_prev``
     - 1
     - the chip bit before the prompt chip, part of S
   * - ``epoch``
     - 5
     - code periods since the last data-bit edge, 0 to 19, part of S
   * - ``bit_index``
     - 8
     - data-bit number of the current bit, wraps, part of S
   * - ``code_offset``
     - 32
     - replica advance against the assisted trajectory, 2^-20 chip, signed, part of S
   * - ``prn``
     - 5
     - satellite number, 1 to 32 (0 is read as 32)
   * - ``carr_rate``
     - 32
     - carrier NCO rate, cycles per sample times 2^32, signed
   * - ``code_rate``
     - 32
     - code NCO rate, chips per sample times 2^32, unsigned
   * - ``code_extra``
     - 32
     - ``code_rate`` less the satellite's ``code_base``, signed

C/A code generator
------------------

G1 and G2 are the 10-stage registers of the GPS C/A code, with stage 1 in bit 0
and stage 10 in bit 9. G1 feeds back stages 3 and 10, and G2 feeds back stages
2, 3, 6, 8, 9 and 10, both shifting towards stage 10. Both start at all ones at
chip 0. The chip bit of a state is ``g1[9] xor g2[a-1] xor g2[b-1]``, where
``a`` and ``b`` are the PRN's phase-selector taps of the GPS interface
specification (PRN 1: 2 and 6, PRN 2: 3 and 7, and so on to PRN 32: 4 and 9).
A chip bit of 0 correlates as +1 and a chip bit of 1 as -1.

The context holds the state of the prompt chip ``c`` and the bit of chip
``c-1``. Chips ``c+1`` and ``c+2`` come from the same registers stepped once and
twice. When the prompt chip advances, ``chip_prev`` takes the prompt bit and
both registers step once. The chip index counts 0 to 1022 and then wraps to 0.
That wrap is a code epoch: ``epoch`` counts up, and when it wraps from 19 to 0,
``bit_index`` counts up.

NCO arithmetic
--------------

A pass correlates 4 samples per cycle, 1,024 cycles a channel. Sample ``k`` of a
cycle (``k`` = 0 to 3) uses::

    carr_k = carr_phase + k * carr_rate           (mod 2^32)
    frac_k = code_frac  + k * code_rate           (33-bit sum)
    wrap_k = frac_k >= 2^32                      (at most one chip ahead)
    pchip_k = chip advanced by wrap_k            (prompt)

and at the end of each cycle ``carr_phase += 4 * carr_rate`` and
``code_frac += 4 * code_rate``, with the carry advancing the chip, the
generator, the epoch and the bit index. Both phase accumulators update in every
cycle of a pass. ``code_rate`` must stay below 2^30 (less than one chip per
four samples), which holds at every GPS Doppler.

For each sample the taps are::

    P = chip(pchip_k)
    E = chip(pchip_k + 1) if frac_k[31] else chip(pchip_k)
    L = chip(pchip_k)     if frac_k[31] else chip(pchip_k - 1)

so E and L are half a chip before and after the prompt.

Carrier wipe-off uses the top three phase bits ``p = carr_k[31:29]``::

    cos = [ 2,  1, -1, -2, -2, -1,  1,  2][p]
    sin = [ 1,  2,  2,  1, -1, -2, -2, -1][p]
    wi  = si * cos + sq * sin
    wq  = sq * cos - si * sin

where ``si`` and ``sq`` are the sample's values (-3, -1, +1, +3). Each tap then
adds ``wi * tap`` and ``wq * tap`` to its I and Q sums.

Split at the code epoch
-----------------------

Each channel's sums are kept in two parts. Part A holds samples before the first
code epoch of the block and part B the samples from it on. A sample starts a new
code period when its prompt chip is 0 and ``frac_k < code_rate``. With 4,096
samples a part holds at most 4,096 values of at most 9 in magnitude, so each of
the 12 sums (E, P, L; I, Q; A, B) is an 18-bit signed number.

With each channel's sums the correlator reports the bit index of part A, the
bit index of part B (one more than part A's when the epoch in the block wraps
``epoch`` to 0, otherwise the same) and whether part B is empty, and its
``code_offset`` at the end of the block.

Passes
------

A pass runs the 12 channels in order 0 to 11 over one block. Each channel takes
1,024 cycles of correlation and at most 16 cycles of context switch, in which
the correlator stores the previous channel's end state ``S`` in dump1 and, where
the sequencer asks for it, loads the next channel's start state from dump1. A
channel that is not in the pass's run mask is still given its slot of cycles
(so every pass lasts the same time) but its context is not changed, nothing is
stored and no sums are reported.

At the end of a channel's block, ``code_offset += code_extra``. Over one block
the code NCO moves ``4,096 * code_extra`` units of 2^-32 chip, which is
``code_extra`` units of 2^-20 chip, so ``code_offset`` is the replica's exact
advance against the satellite's assisted code rate (a positive value is a
shorter pseudorange).

Residual packer
===============

The packer takes each channel's sums as its slot ends and finishes its work on
that channel during the next slot. Only the last channel's work lies after the
pass.

Data-bit wipe-off
-----------------

The data-bit store holds, for each channel, a 32-bit bit word and an 8-bit base
index. The bit for index ``i`` is bit ``(i - base) mod 256`` of the word if that
is below 32, and 0 otherwise. A bit of 0 keeps the sign of a sum and a bit of 1
inverts it. Part A is wiped with the bit of part A's index and part B with the
bit of part B's index. The block sum ``W`` of a tap is part A plus part B after
wipe-off (19 bits signed).

Coherent sums
-------------

Each channel has a coherent length ``L`` (1 to 20 blocks), an interval start
block ``s`` and a base sum for each of the six taps. The interval closes at
block ``N`` once ``N - s + 1 >= L``, with ``N - s`` taken as a 16-bit signed
number, so a length written below the blocks already summed closes the interval
at once. The block sums of the last four blocks are
kept in dump0, in slot ``b mod 4``. At every epoch of the millisecond of block
``N`` the coherent sum of a tap is::

    C = base + W(b) summed over b from max(s, N-2) to N

Before the live pass over block ``N`` writes ``W(N)``, the base takes in
``W(N-3)`` if ``N-3 >= s``; that block can no longer be replayed. After the last
epoch of block ``N``, a closed interval starts again at ``s = N+1`` with a base
of 0, and the prompt coherent sums of the last epoch are kept as the previous
prompt for the frequency discriminator. Coherent sums are 24-bit signed.

A channel takes part in an epoch when its interval closes at ``N``, it has been
enabled and valid for every block of the interval, and its hand-over lies at or
before ``s``. A hand-over starts an interval at the hand-over block and clears
the previous prompt.

Discriminators
--------------

For a channel in an epoch, with coherent sums ``EI, EQ, PI, PQ, LI, LQ`` and the
previous prompt ``PI1, PQ1``:

1. Normalization. ``sh`` is the smallest shift (0 to 8) that brings every one of
   the eight values, shifted right arithmetically, into 16-bit signed range.
   Every value is shifted by ``sh``.
2. Powers: ``pe = EI^2 + EQ^2``, ``pl = LI^2 + LQ^2``, ``pp = PI^2 + PQ^2`` and
   ``pp1 = PI1^2 + PQ1^2`` (unsigned, 32 bits).
3. Code: ``dc = div15(pe - pl, pe + pl)``, and
   ``z_code = -32 * dc`` in position units (2^-22 chip), which is the chip
   error ``-dc / 4`` of a half-chip early-late pair.
4. Carrier: ``cross = PI1 * PQ - PQ1 * PI``,
   ``df = div15(2 * cross, pp1 + pp)``, and
   ``z_carr = -((df * KF[L]) >>> 19)`` in velocity units (2^-22 chip per ms),
   where ``KF[L] = round(433.4703 * 16 / L)``. With no previous prompt the
   carrier residual is not valid.
5. Noise: ``n2 = 2 * L * NOISE_REF`` and ``praw = pp << (2 * sh)``. If
   ``praw <= n2 + (n2 >> 4)`` the channel is weak and takes part in no update.
   Otherwise ``inv = div_u16(n2 << 8, praw - n2)``, saturated to 65,535, is
   the inverse signal-to-noise ratio in 8.8 format, and::

       r_code = min(2^23 - 1, max(1, (R_CODE_K * inv) >> 8))
       r_carr = min(2^23 - 1, max(1, (((R_CARR_K * inv) >> 8) * INVL2[L]) >> 16))

   with ``INVL2[L] = round(65536 / L^2)``.

``div15(n, d)`` with ``d > 0`` and ``|n| <= d`` is the quotient of ``n * 2^15``
by ``d``, truncated towards zero and saturated to ±32,767; with ``d = 0`` it is
0. ``div_u16`` is unsigned truncating division saturated to 16 bits. Both are
computed by one sequential divider in the packer.

The packer hands the sequencer, for each channel in the epoch: ``z_code``,
``z_carr``, ``r_code``, ``r_carr``, the two valid flags, ``inv`` and
``code_offset``. The carrier flag is clear with no previous prompt.

Navigation filter
=================

States and units
----------------

The state vector ``x`` is an error state against the assisted trajectory, kept
as eight 32-bit signed numbers in pairs of a position-like and a rate-like
state:

.. list-table::
   :header-rows: 1

   * - index
     - state
     - unit
   * - 0, 2, 4
     - position x, y, z
     - 2^-22 chip (69.9 um)
   * - 1, 3, 5
     - velocity x, y, z
     - 2^-22 chip per ms (69.9 mm/s)
   * - 6
     - clock bias
     - 2^-22 chip
   * - 7
     - clock drift
     - 2^-22 chip per ms

The units are chosen so that position moves by exactly its velocity in one
millisecond, ``x[2p] += x[2p+1]``, and no small velocity is lost to rounding.
A 32-bit position spans 512 chips either way. Below, ``rnd(v, n)`` is
``(v + 2^(n-1)) >>> n``.

The covariance ``P`` is kept as 32-bit words in scaled units: a position-like
state counts in 2^12 of its units (2^-10 chip, 0.286 m) and a rate-like state in
its own units (69.9 mm/s), and every word carries 8 more fraction bits. The multipliers see
the top 24 bits of a word (``op(w) = w >>> 8``). The diagonal is clamped to
``[0, 2^28]`` after every write, which keeps every product of two operands at or
below 2^42 and leaves at least three guard bits in each 48-bit sum of four products.
Every other word saturates to 32 bits.

Measurement rows
----------------

Channel ``k`` gives a code and a carrier measurement. With the line-of-sight
unit vector ``u`` (three 24-bit components, 2^22 is 1):

- code row: ``-ux, -uy, -uz`` on states 0, 2, 4 and 2^22 on state 6
- carrier row: ``-ux, -uy, -uz`` on states 1, 3, 5 and 2^22 on state 7

Time update
-----------

Each millisecond starts with one time update, run before the live epoch::

    x[2p] += x[2p+1]                               p = 0..3
    P[i][2p] += rnd(P[i][2p+1], 12)   all i         first pass
    P[2p][j] += rnd(P[2p+1][j], 12)   all j         second pass, on the first's result
    P[2p][2p] += QP[p],  P[2p+1][2p+1] += QV[p]      process noise

with saturation and the diagonal clamp applied at each write. ``QP`` and ``QV``
are registers (``QP[0..2]`` all use ``Q_POS``, ``QV[0..2]`` use ``Q_VEL``,
``QP[3]`` is ``Q_BIAS`` and ``QV[3]`` is ``Q_DRIFT``).

Scalar update
-------------

The channels in an epoch are taken in order 0 to 11, the code measurement
before the carrier measurement. For one measurement with row ``h`` (nonzero on
the set ``J``), residual ``z``, variance ``r`` and replica value ``y``::

    d      = h . x - y
    nu     = c24(z - d)
    Ph[i]  = s24(rnd(sum over j in J of op(P[i][j]) * h[j], 22))      all i
    s      = rnd(sum over j in J of h[j] * Ph[j], 22) + r
    skip when s <= 0 (counted)
    e      = index of the leading one of s
    m      = s shifted to [2^23, 2^24): s << (23 - e), or s >> (e - 23)
    recip  = min(2^23 - 1, floor(2^46 / m))
    K[i]   = s24(rnd(Ph[i] * recip, e + 7))                              Q16
    x[i]   = s32(x[i] + s32(rnd(K[i] * nu, xs)))
    P[i][j] = s32(P[i][j] - rnd(K[i] * Ph[j], 8))                      all i, j

``c24`` clips to 24-bit signed, ``s24`` and ``s32`` saturate. The product
``h . x`` is the sum over ``J`` of ``rnd(h[j] * c24(x[j] >>> g), 22 - g)``,
with ``g`` = 6 for a position-like state and 0 for a rate-like one, so a
position enters the multiplier in units of 64 and its 24-bit operand spans 128
chips. The shift ``xs`` is 16 for a measurement on a state of its own kind, 28
for a code measurement into a rate-like state, and 4 for a carrier measurement
into a position-like state.

The term ``d`` removes the part of the residual that the state has already
moved away from the replica it was measured against, and ``y`` is that
replica's value. For a code measurement ``y = -(code_offset << 2)``, the
replica's delay in position units, and for a carrier measurement ``y = rr``,
the range rate from which the replica's carrier and code words were formed.
Both belong to the last correlation of the chain's own block ``N``: the
``code_offset`` at the end of that pass and the ``rr`` in use during it. An
early replay epoch (after the replay of block ``N-2`` or ``N-1``) therefore
measures its channels of length 1 against the live pass's replica, and repeats
the live epoch for them. The same rule serves the live epoch, replay epochs and
the sequential updates within one epoch, so a replay from the saved prior uses
the full correction and not only what is left after the live epoch.

NCO words
---------

After every epoch the sequencer forms new words for each valid channel::

    rr          = c24(h_carr . x)       (velocity units)
    rg          = h_code . x            (position units)
    carr_rate   = carr_base + rnd(rr * CARR_GAIN, 8)
    pull        = clip(-rg - (code_offset << 2), -2^22, 2^22)
    code_extra  = -rnd(rr, 2) + rnd(pull, 8)
    code_rate   = code_base + code_extra

``CARR_GAIN`` is a register (default -98,560, the carrier NCO change for one
velocity unit in 2^-8 steps). The code term ``-rnd(rr, 2)`` is the same range
rate in code NCO units, and the pull term moves the replica by a sixty-fourth of
its delay error each block. ``code_offset`` here is that of the channel's
context, the replica at the start of the next pass. ``rr`` is kept per channel for the next epoch's
carrier residual.

Epochs and covariance loop
--------------------------

The covariance words of rows ``2k`` and ``2k+1`` sit in bank ``k``, so each pair
of states and its time update stay in one bank. With four lanes lane ``k`` owns
bank ``k``; with two lanes lane ``l`` owns banks ``l`` and ``l+2``.

A covariance word is read on port 1 and written on port 0. The read address
leaves the lane at edge 0, the macro reads at edge 1, the old value is
registered at edge 2, the old value plus the step is registered at edge 3, its
saturation and clamp at edge 4, and the new value at edge 5; that register
drives ``din0``, the macro writes at edge 6, and
a read that depends on the write may launch at edge 6. The product
``K[i] * Ph[j]`` is formed from registers before the old value arrives, so
the multiply stages lie ahead of edge 0 and outside the loop. No read of a word launches
before the write it depends on, and no bank sees a read and a write of one
address at one edge. The loop length is a parameter of the sequencer
(``COV_LOOP = 6``).

Millisecond schedule
====================

One millisecond starts when block ``N`` is complete.

1. Staged assistance packets for block ``N`` are applied (see the interface
   document), and the enables, ``R`` and the coherent lengths are read once.
   The filter constants are read at each use within the chain.
2. The time update runs on the matrix array while the live pass runs.
3. The live pass correlates block ``N`` for the 12 channels from their contexts,
   which hold ``S(N)``. Each channel's end state ``S(N+1)`` is stored.
4. The live epoch saves the prior ``(x0, P0)`` in bank scratch, runs the scalar
   updates of the channels whose intervals close, writes the NCO words and sends
   a result packet.
5. Replays: for ``r`` = 0 to ``R'-1`` (``R'`` as given under gap-free blocks)
   a replay pass over block ``N-R'+1+r`` runs, followed by an epoch that
   restores ``(x0, P0)`` and runs the updates again with the replaced block sums.
   The chain starts from the stored ``S(N-R'+1)`` and continues through the
   contexts, so it is one continuous chain under the refined words. Each pass
   stores its end state, so ``S(N-2)`` to ``S(N+1)`` are always the last pass's.
6. Only the last epoch's posterior is kept, and the contexts hold ``S(N+1)``
   for the next live pass whatever ``R`` was.

A channel whose hand-over was applied at block ``F`` takes no part in replay
passes over blocks before ``F``, and its chain starts from its stored ``S(F)``
when the chain reaches ``F``.

If block ``N+1`` completes while the chain of ``N`` is still running, that is an
overrun: ``OVERRUN_COUNT`` is incremented, the replays not yet started are
dropped, an epoch already running finishes, a replay whose pass has begun
finishes with its epoch, and the contexts are reloaded from
the stored ``S(N+1)`` before the live pass over ``N+1``. Only complete epochs
are kept, so the filter state is that of the last finished epoch.

Cycle count
-----------

A pass lasts 12 x (1,024 + 13) plus a closing store of 6 cycles, 12,450
cycles in all. The packer's work on channel 11 adds up to about 170 cycles.

The other figures were measured at the ports from the spacing of replay
packets. A replay pass and its epoch with no update take 13,331 cycles at two
lanes and 13,289 at four, so the epoch, with the packer's work on channel 11,
adds about 880 cycles to its pass at two lanes and 840 at four. A scalar
update takes about 145 cycles at two lanes and 115 at four (epochs of two
updates against none gave 144.5 and 114.5 cycles an update, and 12 against 2
gave 145 and 115).

The figure ``ms_cycles`` counts the clk_core cycles from the cycle in which the
last word of block ``N`` leaves the sample FIFO to the last beat of the result
packet of that millisecond's final epoch. Its goal is at most 75,000, one
millisecond at 75 MHz. With three replays one millisecond of work is four
passes and four epochs. In the same measurements, with 12 channels and 24
updates in every epoch, ``ms_cycles`` was 68,102 at two lanes and 65,054 at
four.

Memories
========

All ten macros are on clk_core. Read data leaves a macro after the falling edge
and is not held past the next rising edge, so every read register sits at the
macro's data pins with at most a load enable on that path. The 512x32 macros use
port 0 alone, with port 1 held off inside the wrapper. The covariance banks read
on port 1 and write on port 0.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
   * - ring0 to ring3
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - one block each, 8 samples a word
   * - dump0
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - block sums, coherent bases, previous prompts, data bits
   * - dump1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - NCO states S, result packet buffers
   * - cov0 to cov3
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - covariance rows, prior scratch, process noise, line of sight and rates

dump0 map (word addresses):

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - ``72*slot + 6*ch + t``
     - block sum W of tap ``t`` (EI, EQ, PI, PQ, LI, LQ) for block slot 0 to 3
   * - ``288 + 6*ch + t``
     - coherent base of tap ``t``
   * - ``360 + 2*ch + {0,1}``, ``408 + 2*ch + {0,1}``
     - previous and last coherent prompt I, Q; a flag per channel says which
       pair is the previous one, so an interval's restart swaps them instead of
       copying
   * - ``384 + 2*ch + {0,1}``
     - data-bit word, data-bit base index

dump1 map:

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - ``60*slot + 5*ch + w``
     - state S of block slot ``b mod 4``: w = 0 ``carr_phase``, 1
       ``code_frac``, 2 ``{g2, g1, chip, chip_prev, 1'b0}``, 3
       ``{19'b0, epoch, bit_index}``, 4 ``code_offset``
   * - ``256 + 80*buf + 2*beat + {0,1}``
     - result packet buffer ``buf`` (0, 1), low and high word of each beat

Bank ``k`` map (256 words):

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - ``8*r + j``
     - ``P[2k+r][j]``, r = 0, 1
   * - ``16 + 8*r + j``
     - prior scratch of the same words
   * - 32, 33
     - prior scratch of ``x[2k]``, ``x[2k+1]``
   * - ``64 + 8*q + w``
     - channel ``4q + k``: w = 0 to 2 ``ux, uy, uz``; 3 ``carr_base``;
       4 ``code_base``; 5 ``rr``
   * - ``96 + 8*q + w``
     - residual record of channel ``4q + k``: w = 0 ``z_code``, 1 ``z_carr``,
       2 ``r_code``, 3 ``r_carr``, 4 ``{flags, inv}``, 5 ``code_offset`` of
       block N's last pass, 6 ``rr`` of block N's last pass, 7 ``code_offset``
       of the last pass

The dump1 port is shared by the correlator (state stores and loads), the
sequencer (packet writes) and the result sender (packet reads), in that order
of priority. Each requester holds its request until granted.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - setup uncertainty (func / shift)
   * - clk_core
     - 13.333 ns
     - 50 ns
     - 0.40 / 1.50 ns
   * - clk_fe
     - 61.035 ns
     - 50 ns
     - 1.832 / 1.50 ns
   * - pclk
     - 25.000 ns
     - 50 ns
     - 0.75 / 1.50 ns

Hold uncertainty is 50 ps everywhere. The three clocks are asynchronous to each
other in both modes, and there are no generated clocks. Slow rates come from
enables, and clock gating uses ``clock_gate`` (the sky130 sdlclkp cell, drive 4)
with its test enable tied to ``scan_en``. Each gate clocks up to 32 flops, and
the drive-1 cell took 1.15 ns to do that at ss (review finding D8).

The periods above are those of sign-off. The configuration, status and reset
crossings work at any ratio of the three clocks. The sample FIFO needs its
write side to see each word popped before the fourth word after it is written,
128 clk_fe cycles later. It sees the pop within 5 clk_core plus 3 clk_fe cycles
of the write, which holds for clk_core above about clk_fe / 25.

The schedule sets the practical limit. A chain must end before the next block
completes, 16,384 clk_fe cycles after its own, or the next block overruns it.
The chain ends when its last packet is complete in dump1, about 70 cycles
before that packet's last beat leaves. The full workload under Cycle count
(``ms_cycles`` of 68,102 at two lanes) therefore ends its chain about 68,030
cycles after its block, and it overruns with clk_core below about 4.15 times
clk_fe, which is 68 MHz at the nominal 16.384 MHz.

Crossings
---------

- Sample FIFO, clk_fe to clk_core: Gray pointers, the write pointer through
  three flops and the read pointer through two, and words qualified by them.
- Configuration, pclk to clk_core: held registers and a four-phase request and
  acknowledge. A write to any configuration register raises the request with
  the whole configuration held, and the core captures it when the synchronized
  request rises and acknowledges. The core commits a captured word three
  clk_core edges after capture, and only if the synchronized pclk reset state
  stayed high over all of them, so a ``presetn`` that meets a transfer leaves
  the old configuration whole. The held data is not cleared by the core's
  reset. The core raises a configuration-pending flag in its reset and clears
  it at the first commit, and the pclk side starts a transfer while it sees
  that flag through a synchronizer.
- Status and counters, clk_core to pclk: held registers and a four-phase
  handshake, repeated continuously.
- Reset state: each domain's internal reset is passed to the other domains
  through a synchronizer, so a reset of either side of a crossing clears both
  halves of it.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
``reset_synchronizer`` (two flops). What a reset of one domain alone does:

- ``rst_fe_n``: capture, decimation and the FIFO's write side clear; the core
  side sees the FIFO reset, which is a capture gap. The core keeps running.
- ``rst_core_n``: every clk_core unit clears, including the filter state,
  contexts and counters; the FIFO is cleared on both sides; ``assist_tready`` is
  low; APB accesses to status and counters end with PSLVERR once pclk has seen
  the reset, two to three pclk cycles after it is asserted. A status read in
  that window can return a word that mixes the last copy with the cleared
  values, because the core's hold register reloads at once while a copy may be
  under way. When the reset ends the core asks for a full configuration reload
  and the engine waits for ``CTRL.RUN`` in that configuration.
- ``presetn``: the APB registers return to their defaults. The core keeps the
  configuration it holds until the next configuration transfer. The first
  access after ``presetn`` ends is held with wait states until the APB logic is
  out of reset.

The resets can be released in any order. The reload after ``rst_core_n`` takes
place also when ``presetn`` ends later, because the pclk side follows the
core's pending flag.

Minimum reset lengths cover the synchronizers and handshakes on both sides:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_fe_n``
     - 2 clk_fe plus 3 clk_core cycles (162.1 ns)
   * - ``rst_core_n``
     - 3 clk_core plus 3 clk_fe plus 3 pclk cycles (298.1 ns)
   * - ``presetn``
     - 3 pclk plus 3 clk_core cycles (115.0 ns)

Modes and scan
--------------

``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` holds both at 1,
runs all three clocks at 50 ns and bypasses the reset synchronizers through
``scan_mode``. There are eight chains, each within one clock: chain 0 on clk_fe,
chain 1 on pclk and chains 2 to 7 on clk_core, balanced in length. No chain ends
on a synchronizer's first stage. The reset synchronizers' flops stay out of the
chains, so they still hold the released state when ``scan_mode`` falls, and
leaving shift gives no short reset. ``scan_out`` is tied low in the RTL until
the flow stitches the chains.

Floorplan
=========

The die is a 2:1 rectangle with its long side north. At the floorplan the scan
netlist, its taps and the ten macros fill 45% of the core. The size follows from
the first synthesis, which is recorded in runs/.

With 0.645 mm2 of scan netlist, 0.074 mm2 of taps and 2.470 mm2 of macros
at 45%, the core is 7.07 mm2, and the die is 3,794.08 by 1,897.04 um
(7.198 mm2, run r05). This outline is fixed from the RTL freeze on: the
floorplan takes these numbers, reports the die that the rule above would give
for the current netlist, and the floorplan check reports the utilization that
results. The ring and dump tiers are 120 um apart and the covariance tiers
403 um. Every macro's top edge sits 0.8 um above a multiple of 6.9 um, which
routes on this kit.

The macros take the south of the die in two tiers and three groups that follow
the data flow: the ring as a 2x2 group in the west, the dump pair stacked in the
middle and the covariance banks as a 2x2 group in the east. The lower ring and
dump macros are mirrored (MX) and the upper ones are R0, so port 0's data pins of
both tiers face the channel between them, where the wrappers' registers sit. The
covariance banks are turned the other way (lower R0, upper MX), so port 1's read
data of both faces the wide channel between them, where the MAC lanes sit.

Channels between macros are at least 60 um, 100 um between groups and between
the covariance columns, and 30 um to the core edge. Placement keeps out of a
10 um halo round each macro. The logic takes the north band and the channels,
with the correlator over the ring, the packer over the dumps and the sequencer
and reciprocal over the covariance group. Port pins are on met2 on the north
edge and met3 on the west and east edges.

The power grid is met1 rails, met4 vertical straps and met5 horizontal straps.
The macros' met4 supply pins join met5 straps that cross them. Signals use met1
to met4 only. The met5 straps run from the west edge of the die to the east
edge, and the chip connects to them only there, so VPWR and VGND are block pins
4 um long at each strap end and nowhere else. The IR drop check feeds the grid
through those pins, at 5 mW for each SRAM.

RTL freeze
----------

The RTL is frozen, with ``LANES`` = 2, at the synthesis of run r06 (55,814
cells before scan, 12,691 scan flops), and with it the outline above. From
here on an RTL change needs a reason from a report, a review finding or a
failing test, and that reason is written in its commit. Since the freeze the
clock gates use the drive-4 cell (review finding D8), and synthesis keeps
every register of the RTL, which gives 13,050 scan flops. The outline stands as
goals in the sign-off configuration.

Clocking
========

clk_core enters at the middle of the north edge. The plan was a spine along
the north band with drops down the channels between the macro groups, and
clock gates only at the last level. The tree builder alone could not build
that shape: it draws its wires straight across the macros, and the routes to
the channels then detour through the gaps (runs r06 and r07). The flow now
splits the clock in two. The registers of the north band get the tree
builder's tree, from clusters of up to 40 registers, with each clock gate's
own small tree below it and none on the ring and dump wrappers' registers.
The registers under the macro tiers (about 2,900 in the ring and covariance
channels and the strip below the covariance banks) are grouped by the
nearest gap between upper-tier macros, at most 400 to a group. Each group
has a trunk of ``clkbuf_16`` that runs from below the port along the north
band, down its gap and along its channel to a tap, with a buffer at most
every 1.2 mm and at each corner where a straight wire would cross a macro,
and the tree builder builds the group's tree below the tap. Buffers behind
the head of each trunk then bring every group's mean arrival to that of the
latest group, or the north band's tree is delayed at its root when a group
is later than it. Every tree buffer that drives more than 0.15 pF is split,
and clock gates whose registers arrive late move onto earlier tree nets.
The SRAM clock pins form one group scheduled at 0 ns against the
mean arrival of the unscheduled clk_core flops. Every further scheduled group is
listed with its reason, target and achieved offset in the skew schedule. clk_fe
and pclk are small trees near their logic.

Read data hold at the macros
----------------------------

Static timing launches macro read data from the falling edge, so it shows about
half a period of hold slack at the read registers. The macro drops its data
1 ns after its own next rising clock, however, and the read register samples on
that same edge. If the macro clock arrives early and the read register's clock
late, the data can change before the register has sampled it. At every corner
the macro's clock arrival plus the shortest path from its data pin to the
register must therefore exceed the register's clock arrival plus its hold time,
with 0.2 ns of margin. The SRAM clock group is scheduled at 0 ns so that the
macros and the read registers sit on the same leaf level, and a project script
checks this rule on the routed database.
