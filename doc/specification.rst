abf block specification
=======================

The ``abf`` block adapts the weights of an eight-antenna beamformer on 16 sub-bands by recursive least squares, applies them, and tracks the carrier phase of the beam. It is one flat hardened level in IHP SG13G2 with nine kit SRAMs, clocked at 137.5 MHz (``clk``, 7.272 ns), with a register ring on its own 25 MHz clock (``ring_clk``). The update is the square-root-free squared-Givens form of the QR array, with fixed-point stored terms and input scaling, mapped onto a linear array of one boundary unit and ``P`` internal units (the reference paper on QR-array architectures for adaptive weight calculation, sections 3.3 and 4.2). ``P`` is a package parameter, 1 in this revision.

Ports and registers are specified in the interface specification, which a testbench can be written from. This document gives the arithmetic, the units, the schedule, the clocking and the physical plan.

Data flow
---------

A snapshot is one sample of the 8 antennas (12-bit I and Q each) with its sub-band index. A frame is one snapshot of every sub-band, and a block is 16 frames (256 snapshots). Snapshots arrive on the ``snap_`` port at up to one per cycle.

The snapshot buffer has two halves, A and B, of three 256x64 SRAMs each. A half is written at address {sub-band, frame number in the block}. Filling starts at the first frame start after a main reset, and the halves swap on the frame start that would begin a 17th frame. Each half keeps a 256-bit written map, cleared when it starts filling. A second snapshot for a written slot replaces the first and sets a sticky status error. Read-back takes one half at a time, sub-band by sub-band (sub-band 0 first) and, within a sub-band, frame by frame, and skips every slot that was not written.

Every snapshot read back is processed in order:

1. The rotation array computes the innovations of the snapshot against the sub-band's stored triangle.
2. The combiner forms the a priori beam sample from the innovations and the sub-band's weights.
3. The slicer forms the update reference: the known pilot on pilot sub-bands and the sliced decision elsewhere, both rotated by the phase that the carrier tracker predicts for the snapshot's frame.
4. The triangle and the weights are updated.
5. The beam sample leaves on ``beam_`` with its sub-band and frame numbers, in processing order.

The carrier tracker correlates the derotated beam with the pilots of each frame and steps a second-order loop once per frame. It emits one phase word per frame on ``phase_``.

Arithmetic
----------

All quantities are two's-complement integers. ``>>`` is an arithmetic shift right (rounding toward minus infinity), ``sat_N(v)`` clamps ``v`` to the range of an ``N``-bit signed integer, and ``conj`` negates the imaginary part. A complex product ``a * b`` is computed exactly as ``(ar*br - ai*bi) + j(ar*bi + ai*br)`` before any shift.

Word lengths
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - format
     - scale (value of 1 LSB)
   * - antenna input
     - ``A``
     - 12-bit signed, I and Q
     - 2^-11 of full scale
   * - innovation
     - ``X``
     - 16-bit signed, I and Q
     - 2^-15
   * - diagonal term
     - ``D``
     - 24-bit signed, real, always positive
     - 2^-16
   * - off-diagonal term
     - ``U``
     - 24-bit signed, I and Q
     - 2^-16
   * - weight
     - ``W``
     - 24-bit signed, I and Q
     - 2^-16
   * - likelihood weight
     - ``L``
     - 16-bit unsigned, real
     - 2^-15 (32,768 is 1.0)
   * - reciprocal mantissa
     - ``M``
     - 16-bit unsigned
     - see below
   * - beam sample, reference
     - ``Y``, ``R``
     - 16-bit signed, I and Q
     - 2^-15

Every stored term (``D``, ``U``, ``W``) is a 24-bit I and Q pair and takes one 48-bit factor-store word. ``D`` uses the I half and stores zero in the Q half.

Input scaling
^^^^^^^^^^^^^

The ring field ``input_shift`` (0 to 3) scales every antenna component into the innovation format:

``X_m = sat_16(A_m << (2 + input_shift))``, for antennas ``m = 0..7``.

Term update
^^^^^^^^^^^

Every stored term ``T`` (each of its components separately) is updated in one operation as

``T' = sat_24(T + ~(F(T)) + c + E)``, with ``F(T) = (T >> k)`` if the term takes the forgetting term and ``F(T) = 0`` otherwise,

where ``~`` is the bitwise inverse in 24 bits, ``c`` is the adder's carry-in and ``E`` is the term's increment, a product formed from registered operands in earlier cycles and saturated to 24 bits. The sum is formed in 26 bits before saturation. In the base revision ``c = 1``, so ``T' = sat_24(T - (T >> k) + E)`` and the forgetting term is truncated. The late change sets ``c = NAND(round_enable, forget_enable, T[k-1])``, which rounds the forgetting term to nearest when ``round_enable`` is set.

``k`` is 4, 5, 6 or 8 for ``forget_shift`` values 0 to 3, which gives a forgetting factor ``lambda = 1 - 2^-k`` and a memory of about ``2^k`` snapshots of one sub-band.

.. list-table:: Term classes
   :header-rows: 1

   * - class
     - count
     - unit
     - forgetting term
   * - diagonal ``D_i``
     - 8 (real)
     - boundary unit
     - yes
   * - off-diagonal ``U_ij`` (i < j)
     - 28
     - internal units
     - yes
   * - weight ``W_i``
     - 8
     - internal units
     - no

The weights take no forgetting term. Their recursion already normalizes by the diagonal, and a shrunk weight would settle at about half the least-squares solution (design review, finding R1).

Reciprocal
^^^^^^^^^^

For a diagonal term ``D > 0`` the boundary unit forms ``inv(D) = (M, e)``:

- ``e`` is the position of the leading one of ``D`` (0 to 22),
- ``N = (D << (23 - e)) >> 8``, which lies in [2^15, 2^16),
- ``M = min(floor(2^31 / N), 65535)``.

Then ``2^16 / D`` is about ``M * 2^-e``. A diagonal term never falls below ``min(D_init, 2^k - 1)``, because ``D >> k`` is zero below ``2^k`` and the increment is never negative, so ``e`` is at least 3 (zero input at ``k = 4`` settles at 15). With the late change's rounding the floor is ``2^(k-1) - 1``, which is 15 at ``k = 5``; rounding is therefore supported only with ``forget_shift`` 1 to 3 (section "Late change").

One snapshot update
^^^^^^^^^^^^^^^^^^^

For each snapshot, with ``X^(0) = X`` (the scaled input), ``L_0 = 32768`` and the sub-band's stored ``D``, ``U``, ``W`` from the previous update of that sub-band, rows ``i = 0..7`` are processed in order. Row ``i`` uses the innovations ``X^(i)_j`` for ``j >= i``.

Boundary operation of row i:

- ``(M_o, e_o) = inv(D_i)`` (the old diagonal)
- ``Q_i = ( (L_i * Xr) >> 15 ) + j( (-(L_i * Xi)) >> 15 )`` with ``X = X^(i)_i``, which is ``L_i * conj(X)`` at the innovation scale (17 bits signed, since ``Qi`` reaches +32,768 for ``Xi = -32768``)
- ``E_i = (Qr_i * Xr - Qi_i * Xi) >> 14`` (never negative)
- ``D_i' = sat_24(D_i - (D_i >> k) + E_i)`` (the term update with the forgetting term)
- ``(M_n, e_n) = inv(D_i')``
- ``C_i = ((D_i - (D_i >> k)) * M_n) >> (1 + e_n)``, the ratio ``lambda * D_old / D_new`` at 2^-15, 16 bits unsigned (at most 32,768 in the base revision; the late change's rounded diagonal can take it a few percent above; with ``forget_shift`` 1 to 3, the settings for which rounding is supported, ``L`` then stays inside 16 bits)
- ``L_(i+1) = (L_i * C_i) >> 15``
- rotation parameter ``Pq_i = (X * M_o) >> 15`` (complex, 17 bits) with exponent ``e_o``
- gain ``G_i = (Q_i * M_n) >> 15`` (complex, 18 bits) with exponent ``e_n``

Internal operation ``(i, j)``, for ``j = i+1..7`` (the 28 off-diagonal terms):

- ``X^(i+1)_j = sat_16(X^(i)_j - sat_16((Pq_i * U_ij) >> (1 + e_o)))`` with the old ``U_ij``
- ``U_ij' = sat_24(U_ij - (U_ij >> k) + ((Q_i * X^(i)_j) >> 14))`` per component

The innovation of row ``i`` is ``X^(i)_i``. Row 0's innovation is the scaled input of antenna 0.

Combiner, after all 8 innovations are known:

- ``S_(i+1) = S_i + X^(i)_i * W_i`` for ``i = 0..7``, with ``S_0 = 0``, computed exactly (44 bits is enough)
- beam sample ``Y = sat_16(S_8 >> 16)``, formed with the weights before this snapshot's update (a priori)

Reference ``R`` from ``Y`` (see the slicer below), then the weight operations for ``i = 0..7``:

- partial error ``Er_(i+1) = sat_16(R - sat_16(S_(i+1) >> 16))`` per component
- ``W_i' = sat_24(W_i + sat_24((G_i * Er_(i+1)) >> (e_n,i - 1)))`` per component, with no forgetting term (``e_n`` is at least 3, see the reciprocal)

These are the squared-Givens recursions written for the stored forms ``U_ij = D_i * r_ij`` and ``W_i = z_i``, where ``r`` and ``z`` are the normalized triangle and weight column of the square-root-free Givens update. The ``L_i`` are the likelihood weights of that update. The reciprocal of the old diagonal equals the reciprocal that the previous update of the same sub-band formed of its new diagonal, so the boundary unit keeps it and forms one reciprocal per row in steady state.

Initial triangle
^^^^^^^^^^^^^^^^

After a main reset every sub-band is marked not visited. The first update of a sub-band starts from ``D_i = D_init = 256`` (0.0039), ``U_ij = 0`` and ``W_i = 0``, in place of the factor-store contents, and marks the sub-band visited. With zero weights the first beam sample of a sub-band is zero.

Slicer and reference
^^^^^^^^^^^^^^^^^^^^

For the snapshot's frame ``f`` the tracker supplies ``(Cos_f, Sin_f)``, 16-bit values at 2^-15 of the predicted phase (see the carrier tracker). The derotated beam sample is

- ``Vr = (Yr * Cos_f + Yi * Sin_f) >> 15``, ``Vi = (Yi * Cos_f - Yr * Sin_f) >> 15`` (17 bits each).

The symbol ``(sr, si)``, each +1 or -1, is the pilot on pilot sub-bands. Elsewhere it is the decision ``sr = +1`` if ``Vr >= 0`` else -1, and ``si`` likewise from ``Vi``. The reference is the symbol at amplitude 2^12 (0.125) rotated by the predicted phase:

- ``Rr = (sr * Cos_f - si * Sin_f) >> 3``, ``Ri = (sr * Sin_f + si * Cos_f) >> 3``.

A sub-band outside ``pilot_mask`` adapts on its own decisions and need not converge from a main reset. Its ``pilot_mask`` bit must therefore be set, with pilots sent on it, until it has converged (convergence study, section "Decision sub-bands").

Pilots
^^^^^^

The pilot of sub-band ``s`` in frame ``f`` of a block is ``(sr, si)`` with ``n = (5 * s + 3 * f) mod 16``, ``sr = +1`` if bit ``n`` of 0x8D2B is 0 else -1, and ``si = +1`` if bit ``n`` of 0x4E71 is 0 else -1. A sub-band carries pilots when its bit in the ring field ``pilot_mask`` is set.

Carrier tracker
^^^^^^^^^^^^^^^

Phase and frequency are 32-bit signed words in units of 2^-16 turn, so a phase word counts whole turns in its upper half and does not wrap within ±32,768 turns. The loop state is the phase ``PH`` of the last stepped frame and the frequency ``FR`` per frame.

At the first read of a block the tracker latches ``PH_b = PH`` and ``FR_b = FR``, after every loop step of the previous block has run. The predicted phase of frame ``f`` of the block is ``PP_f = PH_b + (f + 1) * FR_b`` (modulo 2^32), and ``(Cos_f, Sin_f)`` are the cosine and sine of ``PP_f[15:0]`` formed by the CORDIC below.

Pilot correlation: for each processed snapshot of a pilot sub-band, ``Cr_f += Vr * sr + Vi * si`` and ``Ci_f += Vi * sr - Vr * si``. The 16 accumulators are 24-bit signed, saturating, and cleared at the first read of a block.

Loop step of frame ``f``: runs once per frame, right after the snapshot of frame ``f`` in the block's last pilot sub-band (the highest sub-band set in ``pilot_mask``) has been correlated, or right after frame ``f`` of sub-band 15 if the mask is empty. A frame without a snapshot in that sub-band is stepped when the sub-band ends, in frame order.

- The phase detector is a vectoring CORDIC on ``(Cr_f, Ci_f)`` giving the angle ``TH`` (16-bit, 2^-16 turn) and the magnitude ``MAG`` (the CORDIC's x output, including its gain).
- The correlation is valid if the mask is not empty and ``(MAG >> 8) >= corr_threshold``.
- The loop's own trajectory is ``PT = PH + FR``. The error is ``ERR = TH + (PP_f - PT)`` if valid, and 0 otherwise, so 16 steps on one block's stale prediction do not multiply the gain (finding R3) and a weak or empty correlation holds the loop (finding R8).
- ``FR' = FR + (ERR >> ki)``, ``PH' = PT + (ERR >> kp)``, with ``kp = kp_shift + 1`` and ``ki = ki_shift + 1``.
- ``phase_value = PH'`` is emitted with ``phase_valid`` and the lock flag.
- The lock counter counts up (to at most 15) on a valid step with ``|TH| < 2048`` (1/32 turn) and clears otherwise. ``phase_lock`` is 1 while the counter is 8 or more.

The core tells the tracker where each block's stream ends. After the last correlation of a block it signals the end of sub-band 15 (``trk_subband_end`` with index 15), even when sub-band 15 had no snapshot, and it raises every rotation request of a block before the next block's ``trk_block_start``.

After a main reset ``PH = FR = 0``, the lock counter is 0 and the accumulators are clear.

CORDIC
^^^^^^

Both CORDICs use 16 iterations, angles in units of 2^-16 turn, and the angle table ``ATAN[n] = round(atan(2^-n) / (2 pi) * 65536)`` for ``n = 0..15``: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Vectoring (phase detector) on 24-bit ``(Cr, Ci)``:

- pre-rotation into the right half plane: if ``Cr < 0``, ``(x, y) = (-Cr, -Ci)`` and ``z = 32768``, else ``(x, y) = (Cr, Ci)`` and ``z = 0``, with ``x`` and ``y`` held in 27 bits
- for ``n = 0..15``: if ``y >= 0``: ``x, y, z = x + (y >> n), y - (x >> n), z + ATAN[n]``, else ``x, y, z = x - (y >> n), y + (x >> n), z - ATAN[n]``, all right-hand values from before the step
- ``TH = z`` as a 16-bit signed angle, ``MAG = x``

Rotation (cosine and sine of a 16-bit angle ``a``, unsigned in [0, 65536)):

- quadrant folding: ``q = a >> 14``, ``r = a & 16383`` (so the residual lies in [0, 1/4) turn), start ``(x, y, z) = (19898, 0, r)``, where 19898 is ``round(2^15 / 1.646760)``
- for ``n = 0..15``: if ``z >= 0``: ``x, y, z = x - (y >> n), y + (x >> n), z - ATAN[n]``, else ``x, y, z = x + (y >> n), y - (x >> n), z + ATAN[n]``
- then by quadrant: q = 0 gives ``(Cos, Sin) = (x, y)``, 1 gives ``(-y, x)``, 2 gives ``(-x, -y)``, 3 gives ``(y, -x)``, each saturated to 16 bits

Saturation status
^^^^^^^^^^^^^^^^^

The sticky status bit ``sat_seen`` is set when any term update saturates (its 26-bit sum lies outside the 24-bit range).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - state
   * - input stage
     - ``abf_input_stage``
     - pin registers and one skid register for the snapshot bus
     - 2 x 198 flops
   * - snapshot buffer
     - ``abf_snapshot_buffer``
     - halves A and B, written maps, fill and read-back order
     - 6 SRAMs, 2 x 256-bit maps
   * - factor store
     - ``abf_factor_store``
     - each sub-band's 44 terms, 3 per address, 15 addresses per sub-band
     - 3 SRAMs, 16 visited bits
   * - boundary unit
     - ``abf_boundary_unit``
     - diagonals, reciprocals, likelihood weights, rotation parameters and gains
     - 8 diagonals and 8 reciprocals
   * - internal units
     - ``abf_internal_unit``
     - off-diagonal terms and weights, innovations
     - 36/P terms each
   * - combiner and slicer
     - ``abf_combiner``
     - a priori beam with P complex multipliers, slicing, reference and partial errors
     - pipeline only
   * - carrier tracker
     - ``abf_tracker``
     - pilot correlation, vectoring phase detector, loop filter, NCO, lock flag
     - 16 accumulators, loop state
   * - sequencer
     - ``abf_sequencer``
     - schedule, factor swap, block and configuration boundaries, output credits
     - counters
   * - register ring
     - ``abf_ring``, ``abf_config_sync``
     - serial ring on ``ring_clk``, shadow registers, crossings into ``clk``
     - 72-bit ring

Term loop
^^^^^^^^^

Each internal unit updates one stored term per cycle, and a term written in one cycle may be read by the next update, so the update is a one-cycle loop. We keep the 36-way read mux out of that loop. The term is read a cycle ahead of its update into a holding register, and the update takes its operand from the holding register, from the factor store's load port at the first update of a sub-band, or from the value written in the cycle before when both updates name the same term. The loop is then the 3:1 operand mux, the forgetting shift (one mux4), a 3:2 compressor, one prefix adder with an explicit carry-in, and the saturation. Both schedule tables give consecutive slots of a unit different terms, so the forward is not used at P = 1 or P = 2, but it keeps the loop correct for any table.

The read select, the operand select, the forgetting shift and its enable are each copied once for every eight bit lanes, and the saturation is copied once for every six term registers, so that no control flop or saturation output drives more than about eight loads. These copies are kept apart in synthesis, since flat optimization would merge them again. The boundary unit's diagonal loop is built the same way.

Wrappers keep kit cells out of the functional RTL: ``abf_sram_256x64`` and ``abf_sram_256x48`` (BIST inputs tied off, ``A_DLY`` tied to 1, bit mask all ones), ``abf_clock_gate`` (the kit's scan clock gate, test enable on ``scan_en``), ``abf_sync`` (two-flop synchronizer) and ``abf_reset_sync`` (asynchronous assert, synchronized release, bypassed by ``scan_mode``).

Schedule
--------

One snapshot update takes ``36/P`` cycles of the internal units (one term operation per unit per cycle) and 8 boundary operations. The update of the next snapshot starts before the previous one has finished, as in the discrete mapping, so that the latency of the row recursion (reciprocal, likelihood weight) does not cost throughput. The row recursions of consecutive snapshots of one sub-band depend on each other only through the stored terms, and every stored term is read for its next operation no earlier than the cycle after it was written.

The weight recurrence (combiner, slicer, partial errors, 8 weight operations) depends on the weights of the previous snapshot, so it must fit in ``36/P`` cycles. The combiner has ``P`` complex multiply lanes for that reason. Backpressure on ``beam_ready`` never stalls the rotation array: the sequencer issues a snapshot only when the beam output FIFO has room for every sample in flight.

At ``P = 1``, and at ``P = 2`` between sub-bands of eight snapshots or more, a sub-band change costs at most 36 cycles more than a snapshot, so a block of 256 snapshots takes at most ``256 * 36/P + 576`` cycles. At ``P = 2`` the factor store serves one reading and one writing snapshot at a time (section "Internal unit schedule"), so the first snapshot of a sub-band issues no earlier than 9 periods after the first snapshot of the sub-band before it, and its last snapshot no earlier than 9 periods after the last snapshot of the sub-band before it. This wait follows a sub-band of ``n < 8`` snapshots (up to ``10 - n`` periods from its last snapshot), precedes a sub-band of one snapshot and falls inside sub-bands of 2 to 7 snapshots. Two beam samples of a block are then up to 9 periods (162 cycles) apart with ``beam_ready`` high, and never more. The factor swap is overlapped with the last snapshot of the old sub-band and the first of the new one, word by word. The three terms of each factor-store address become final in the same slot, each word is written back after its last update, and the next sub-band's word is read before its first use.

The detailed slot table for ``P = 1`` and ``P = 2`` and the factor store's port table are given in the section on the internal unit schedule below.

.. _internal-unit-schedule:

Internal unit schedule
^^^^^^^^^^^^^^^^^^^^^^

The schedule repeats every ``36/P`` cycles, the period, and every slot of the period holds the same operations for every snapshot. A snapshot is issued at the start of a period, and its operations span four periods, so up to four snapshots of one sub-band are in the wavefront at once. In the tables, ``n`` is the snapshot issued at the start of the current period, ``n-a`` the one issued ``a`` periods earlier and ``n+1`` the one that issues at the end of the current period. ``Ui,j`` is the internal operation ``(i, j)``, ``Wi`` the weight operation of row ``i`` and ``Di`` the boundary operation of row ``i``.

The row recursion takes 13 cycles from ``L_i`` to ``L_(i+1)``: Q in one cycle, E in two, the diagonal update in one, the reciprocal in five (normalization and four radix-4 SRT stages of two digits), C in two (a carry-save tree, then the final add with the shift) and L in one, whose product is registered in the thirteenth. Row ``i`` starts at cycle ``T_i`` of its snapshot, with ``T = 0, 16, 29, 42, 55, 68, 81, 94`` for ``P = 1``. An internal operation reads its increment operands four cycles ahead and sends the old term to the innovation pipeline, whose result ``X^(i+1)_j`` is written five cycles after the update. The innovation ``X^(i+1)_(i+1)`` is handed to the boundary unit in the cycle that row ``i+1`` starts. The combiner forms the products of row ``i`` at cycles 95, 97, 98, 100, 105, 106, 107 and 108, derotates at 111 and has the reference at 114, and the weight updates follow between cycles 124 and 141. Each row's gains wait in a queue of up to four entries for its weight update.

.. list-table:: Operations per slot, P = 1
   :header-rows: 1

   * - slot
     - internal unit
     - boundary unit
   * - 0
     - U2,6 (n-1)
     - 
   * - 1
     - U2,3 (n-1)
     - 
   * - 2
     - U2,7 (n-1)
     - D4 load (n-1)
   * - 3
     - U5,7 (n-2)
     - D0 (n)
   * - 4
     - U5,6 (n-2)
     - 
   * - 5
     - U0,2 (n)
     - D2 load (n)
   * - 6
     - U0,3 (n)
     - D7 load (n-2)
   * - 7
     - U0,4 (n)
     - 
   * - 8
     - U0,5 (n)
     - 
   * - 9
     - U0,6 (n)
     - D3 (n-1)
   * - 10
     - U0,7 (n)
     - 
   * - 11
     - U0,1 (n)
     - 
   * - 12
     - U3,5 (n-1)
     - D6 (n-2)
   * - 13
     - U3,6 (n-1)
     - 
   * - 14
     - U3,4 (n-1)
     - 
   * - 15
     - U3,7 (n-1)
     - 
   * - 16
     - W1 (n-3)
     - 
   * - 17
     - U6,7 (n-2)
     - D5 load (n-1)
   * - 18
     - W2 (n-3)
     - D3 load (n)
   * - 19
     - W3 (n-3)
     - D1 (n)
   * - 20
     - W0 (n-3)
     - D6 load (n-1)
   * - 21
     - U1,3 (n)
     - 
   * - 22
     - U1,4 (n)
     - D4 (n-1)
   * - 23
     - U1,5 (n)
     - 
   * - 24
     - U1,2 (n)
     - 
   * - 25
     - U1,6 (n)
     - D7 (n-2)
   * - 26
     - U1,7 (n)
     - 
   * - 27
     - U4,5 (n-1)
     - 
   * - 28
     - U4,6 (n-1)
     - D0 load (n+1)
   * - 29
     - U4,7 (n-1)
     - 
   * - 30
     - W4 (n-3)
     - D1 load (n+1)
   * - 31
     - W5 (n-3)
     - 
   * - 32
     - W6 (n-3)
     - D2 (n)
   * - 33
     - W7 (n-3)
     - 
   * - 34
     - U2,4 (n)
     - 
   * - 35
     - U2,5 (n)
     - D5 (n-1)


The factor swap has no cycle of its own. The first update of a sub-band reads each term from the factor store instead of the term register, and the last one writes it back one cycle after its update, so each term is swapped between its last operation of the old sub-band and its first of the new one. A macro is read three cycles before the update that takes the word. A weight is read a second time for the combiner's first product of the sub-band. A block that starts with the sub-band that ended the previous one takes no swap. Its first snapshot continues from the term registers and the boundary unit's reciprocals, and the old block's last snapshot still writes its words back. A swap there would read W0 and W4 to W7 for the combiner (slots 19 and 29 to 32 of ``n-2``) before the previous snapshot writes them (slots 21 and 31 to 34 of ``n-3``). Diagonals are loaded by boundary operations in slots that carry no row update, which also form the reciprocals of the loaded diagonals. A sub-band that has not been visited since the main reset loads the initial triangle instead of the SRAM words. The three macros are addressed independently with ``{sub-band, word}``, and no macro is read and written in the same slot.

.. list-table:: Factor-store ports, P = 1
   :header-rows: 1


   * - term
     - macro
     - word
     - write slot
     - read slots
   * - U0,1
     - 1
     - 0
     - 12 (n)
     - 8 (n)
   * - U0,2
     - 2
     - 0
     - 6 (n)
     - 2 (n)
   * - U0,3
     - 0
     - 0
     - 7 (n)
     - 3 (n)
   * - U0,4
     - 0
     - 1
     - 8 (n)
     - 4 (n)
   * - U0,5
     - 0
     - 2
     - 9 (n)
     - 5 (n)
   * - U0,6
     - 0
     - 3
     - 10 (n)
     - 6 (n)
   * - U0,7
     - 1
     - 1
     - 11 (n)
     - 7 (n)
   * - U1,2
     - 0
     - 4
     - 25 (n)
     - 21 (n)
   * - U1,3
     - 2
     - 1
     - 22 (n)
     - 18 (n)
   * - U1,4
     - 2
     - 2
     - 23 (n)
     - 19 (n)
   * - U1,5
     - 1
     - 2
     - 24 (n)
     - 20 (n)
   * - U1,6
     - 1
     - 3
     - 26 (n)
     - 22 (n)
   * - U1,7
     - 1
     - 4
     - 27 (n)
     - 23 (n)
   * - U2,3
     - 1
     - 5
     - 2 (n-1)
     - 34 (n)
   * - U2,4
     - 2
     - 3
     - 35 (n)
     - 31 (n)
   * - U2,5
     - 0
     - 5
     - 0 (n-1)
     - 32 (n)
   * - U2,6
     - 2
     - 4
     - 1 (n-1)
     - 33 (n)
   * - U2,7
     - 1
     - 6
     - 3 (n-1)
     - 35 (n)
   * - U3,4
     - 2
     - 5
     - 15 (n-1)
     - 11 (n-1)
   * - U3,5
     - 1
     - 7
     - 13 (n-1)
     - 9 (n-1)
   * - U3,6
     - 2
     - 6
     - 14 (n-1)
     - 10 (n-1)
   * - U3,7
     - 2
     - 7
     - 16 (n-1)
     - 12 (n-1)
   * - U4,5
     - 2
     - 8
     - 28 (n-1)
     - 24 (n-1)
   * - U4,6
     - 2
     - 9
     - 29 (n-1)
     - 25 (n-1)
   * - U4,7
     - 0
     - 6
     - 30 (n-1)
     - 26 (n-1)
   * - U5,6
     - 1
     - 8
     - 5 (n-2)
     - 1 (n-2)
   * - U5,7
     - 2
     - 10
     - 4 (n-2)
     - 0 (n-2)
   * - U6,7
     - 0
     - 7
     - 18 (n-2)
     - 14 (n-2)
   * - W0
     - 1
     - 9
     - 21 (n-3)
     - 17 (n-3), 19 (n-2)
   * - W1
     - 2
     - 11
     - 17 (n-3)
     - 13 (n-3), 21 (n-2)
   * - W2
     - 0
     - 8
     - 19 (n-3)
     - 15 (n-3), 22 (n-2)
   * - W3
     - 0
     - 9
     - 20 (n-3)
     - 16 (n-3), 24 (n-2)
   * - W4
     - 0
     - 10
     - 31 (n-3)
     - 27 (n-3), 29 (n-2)
   * - W5
     - 1
     - 10
     - 32 (n-3)
     - 28 (n-3), 30 (n-2)
   * - W6
     - 1
     - 11
     - 33 (n-3)
     - 29 (n-3), 31 (n-2)
   * - W7
     - 2
     - 12
     - 34 (n-3)
     - 30 (n-3), 32 (n-2)
   * - D0
     - 1
     - 12
     - 4 (n)
     - 25 (n+1)
   * - D1
     - 2
     - 13
     - 20 (n)
     - 27 (n+1)
   * - D2
     - 0
     - 11
     - 33 (n)
     - 2 (n)
   * - D3
     - 1
     - 13
     - 10 (n-1)
     - 15 (n)
   * - D4
     - 0
     - 12
     - 23 (n-1)
     - 35 (n)
   * - D5
     - 1
     - 14
     - 0 (n-2)
     - 14 (n-1)
   * - D6
     - 0
     - 13
     - 13 (n-2)
     - 17 (n-1)
   * - D7
     - 2
     - 14
     - 26 (n-2)
     - 3 (n-2)

For ``P = 2`` the period is 18 cycles and the rows start at ``T = 0, 14, 30, 46, 62, 78, 94, 110``, so that the boundary operations of the eight rows fall in distinct slots. ``L_(i+1)`` then takes a multiplier lane of its own, which serves a row every two cycles, so each product is held per row until the next row starts. The combiner has two lanes, each internal unit holds 18 terms, with the two weights of each product pair in different units, and the gains wait in queues of up to seven entries. Diagonals are loaded in free boundary slots, none next to a boundary operation of the same row: D0 at slot 10 (``n+1``), D1 at 6 (``n``), D2 at 8 (``n``), D3 at 1 (``n-2``), D4 at 0 (``n-2``), D5 at 16 (``n-3``), D6 at 4 (``n-4``) and D7 at 2 (``n-5``).

A sub-band change inserts one idle period. Both units still read the new sub-band's terms and write back the old one's in the same slots, which can ask for four accesses in one cycle, so no placement keeps every read and write of the three macros apart. The factor store therefore keeps only the reads apart by its placement and holds a write that meets a read for the next cycle, which the placement leaves free. A snapshot that swaps waits while another snapshot that reads the factor store, or another that writes it, is still in the wavefront. Only sub-bands of fewer than eight snapshots meet this wait.

The carrier tracker keeps to the 18-cycle period at ``P = 2``. A rotation is answered 15 cycles after its request is accepted, so one is served every 16 cycles. ``PP_f[15:0]`` is formed at the accept as a carry-save pair of ``PH_b`` and the multiples of ``FR_b`` for two bits of ``f + 1`` at a time. Since every rotation starts from (19898, 0), the vector after the first three iterations is one of four, and it is looked up in the start cycle together with the residual, which is added straight from the carry-save pair for each of the four decisions. The quadrant is applied in iteration 15, whose step moves x and y by at most 2. The vectoring CORDIC takes one iteration per cycle, with the pre-rotation and iteration 0 in its start cycle, and the next detection may start in the cycle that moves a result to the loop filter, so a detection takes 17 cycles. The loop filter is unchanged at 16 cycles per step. With ``beam_ready`` high, the ``phase_valid`` pulse of a step is sampled high no later than the 29th rising ``clk`` edge after the edge that transfers the beam sample that triggers it. With ``beam_ready`` low the sample can leave after its step. On the tracker synthesized alone for the slow corner, the slowest ``P = 2`` path takes 3.9 ns, against 4.2 ns for an iteration of the ``P = 1`` rotation CORDIC.

``make bench-p2`` runs the testbench on a copy of the RTL with ``P = 2``. All twelve runs pass, and every beam sample and phase word matches the model.

.. list-table:: Operations per slot, P = 2
   :header-rows: 1

   * - slot
     - internal unit 0
     - internal unit 1
     - boundary unit
   * - 0
     - U2,6 (n-2)
     - U2,5 (n-2)
     - 
   * - 1
     - U4,5 (n-4)
     - U1,3 (n-1)
     - 
   * - 2
     - U1,4 (n-1)
     - U1,5 (n-1)
     - 
   * - 3
     - U1,6 (n-1)
     - U3,4 (n-3)
     - D0 (n)
   * - 4
     - U2,7 (n-2)
     - U1,7 (n-1)
     - 
   * - 5
     - U2,3 (n-2)
     - U0,2 (n)
     - D7 (n-6)
   * - 6
     - U0,3 (n)
     - U0,4 (n)
     - 
   * - 7
     - U0,5 (n)
     - U1,2 (n-1)
     - D6 (n-5)
   * - 8
     - U0,7 (n)
     - U0,6 (n)
     - 
   * - 9
     - U0,1 (n)
     - W0 (n-7)
     - D5 (n-4)
   * - 10
     - W1 (n-7)
     - W2 (n-7)
     - 
   * - 11
     - W3 (n-7)
     - U5,7 (n-4)
     - D4 (n-3)
   * - 12
     - W4 (n-7)
     - W5 (n-7)
     - 
   * - 13
     - U4,7 (n-3)
     - U4,6 (n-3)
     - D3 (n-2)
   * - 14
     - W6 (n-7)
     - W7 (n-7)
     - 
   * - 15
     - U6,7 (n-5)
     - U3,5 (n-2)
     - D2 (n-1)
   * - 16
     - U3,7 (n-2)
     - U3,6 (n-2)
     - 
   * - 17
     - U2,4 (n-1)
     - U5,6 (n-4)
     - D1 (n)

.. list-table:: Resulting cycle counts
   :header-rows: 1

   * - figure
     - P = 1
     - P = 2
   * - ``update_cycles``
     - 36
     - 18
   * - sub-band change
     - 0
     - 18
   * - ``block_cycles``, no waiting configuration
     - 9,258 (9,216 + 42)
     - 4,911 (4,896 + 15)
   * - ``block_cycles``, waiting configuration
     - 9,360 (9,216 + 144)
     - 5,040 (4,896 + 144)

A block boundary costs only the wait for the new block's first cos and sin. The first snapshot of a block issues right after the last one of the old block, and the core clock stops at its derotation until the tracker, having stepped the old block's last frame, has answered. The derotation comes 32 cycles after the old block's last correlation, so the wait is the tracker's time for its last loop steps and one rotation, less 32 cycles. A waiting configuration drains the array instead, four periods after the last issue, and the new block's first snapshot commits only once the tracker is idle. The figures are those of the workload and ``config_midblock`` runs of ``make bench`` and ``make bench-p2``.

Configuration boundaries
^^^^^^^^^^^^^^^^^^^^^^^^

A block's configuration boundary is the cycle in which the sequencer commits the block's first snapshot. A captured word that is waiting then is loaded into the active configuration and released in the crossing in that same cycle, and the model applies it from that block on (finding R4). A word captured in that cycle or later waits for the next block, so every block runs wholly on one word, and a waiting word is dropped only when a later capture replaces it. With a word waiting, the commit itself waits until the old block has left the array and the tracker is idle, so every term update and loop step of the old block runs with the old shift, mask and gains. The commit comes at least 13 cycles before the snapshot issues (its first read), and the input scaling, which is taken a cycle ahead of the issue, already has the new shift. Blocks without a waiting configuration keep the overlap.

The ``input_shift``, ``forget_shift``, ``pilot_mask``, ``kp_shift``, ``ki_shift`` and ``corr_threshold`` fields, and ``round_enable`` in the late change, are all applied this way. The interface specification (section "Register ring") places the boundary against the ports.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - ``clk``
     - main clock
     - 7.272 ns in ``func``, 40 ns in ``shift``
   * - ``ring_clk``
     - ring clock, asynchronous to ``clk``
     - 40 ns in both modes
   * - ``rst_n``
     - main reset, active low
     - asynchronous assert, release synchronized to ``clk``
   * - ``ring_rst_n``
     - ring reset, active low
     - asynchronous assert, release synchronized to ``ring_clk``
   * - ``func``
     - mode
     - ``scan_en = 0``, ``scan_mode = 0``
   * - ``shift``
     - mode
     - ``scan_en = 1``, ``scan_mode = 1``, both clocks at 25 MHz

Configuration crosses from ``ring_clk`` to ``clk`` as a held shadow word with a four-phase request and acknowledge pair. The ``clk`` side captures the shadow only on a rising synchronized request, and only while its synchronized copy of ``ring_rst_n`` shows the ring out of reset. A ring reset clears the shadow and the request through a ``clk``-side register one cycle after that copy blocks captures, so the shadow never changes during a capture and a ring reset never causes one. Captures stay blocked for one more cycle after the clear ends, because a request sampled before the clear can still be in the synchronizer after a short ring-reset pulse. The synchronizer of ``ring_rst_n`` and the clear register have no main reset, so they work through a main reset and at power-up. In scan mode the shadow is cleared by the ring reset directly. Status crosses back the same way, from a held ``clk``-side status word. A ring-side synchronizer of ``rst_n`` holds the ring side's request low and clears its status copy while the main reset is low, since the ``clk`` side cannot answer then. An update during a main reset therefore waits in the shadow for the capture that the release asks for, and a capture during a main reset returns status 0.

A main reset alone clears the datapath, the written maps and the visited bits, drops ``snap_ready`` and both valids, and after its release asks the ring side for one capture of the shadow. ``snap_ready`` rises only after that capture. A ring reset alone returns the ring and its shadow to defaults and leaves the main domain running on its held configuration. No port accepts a transfer while the logic behind it is in reset. The ring's reset ends on the third ``ring_clk`` rising edge after ``ring_rst_n`` rises, and shifts, updates and captures before that edge are ignored.

All flops are scan flops in 9 chains, 8 on ``clk`` and 1 on ``ring_clk``, never mixed, so no lockup latches are needed. ``scan_mode`` bypasses the reset synchronizers so that the tester holds the resets.

Late change
-----------

The late change rounds the forgetting term to nearest. Each stored component's adder carry-in becomes ``NAND(round_enable, forget_enable, T[k-1])``. ``round_enable`` is ring bit 45, which the base revision keeps as a pending flop in ``clk`` (``round_enable_pending`` in the configuration crossing, captured with the rest of the word but unused). The status path of bit 51 is kept as well: in the base its source is ``round_enable_pending`` gated by ``scan_mode``, which reads 0 in functional mode and keeps the status flops through synthesis, since a flop with a constant input is removed. The late change adds one ``clk`` flop that loads the pending bit at a block's configuration boundary, like every other field (section "Configuration boundaries"). Status bit ``round_active`` reports that flop, and is 0 in the base, so software can tell the revisions apart (finding R12). Rounding is supported with ``forget_shift`` 1 to 3 (``k`` = 5, 6 and 8), and software leaves ``round_enable`` clear with ``forget_shift`` 0: at ``k = 4`` the rounded diagonal can fall to 7 (exponent 2), and zero input on a sub-band not yet visited then takes ``L`` past its 16 bits (design review S28). The block does not guard the setting; the convergence figures advise leaving rounding off in any case. The ring length and map are the same in both revisions. The base revision must close the term loop with at least 0.15 ns of setup slack at the slow corner so that the change closes without moving the clock tree, macros or pins.

Planned size
------------

The plan estimated about 30,000 cells at ``P = 1``, with 13,000 for the internal unit, 6,000 for the boundary unit, 6,000 for the combiner and tracker and 5,000 for buffers, ring and control, about 4,900 flops and about 0.59 mm2 of synthesized standard-cell area. The frozen netlist's synthesis (make synth) gives 64,497 cells without buffers, 3,650 buffers more, 11,942 flops and 1,189,714 um2 of standard cells without buffers, or 1,363,055 um2 with scan flops. These figures replace the planned size. Cells and areas in the table leave out buffers and macros. The area with scan flops takes every flop as ``sg13g2_sdfrbpq_1`` (63.50 um2) in place of ``sg13g2_dfrbpq_1`` (48.99 um2). The rows follow the synthesis report by unit, which counts the clock gates in a row of their own and the boundary unit's register and saturation copies (67 cells, 18 flops) with the internal unit. The plan's line for buffers, ring and control is set against the sequencer, the ring and its crossings, the clock gates and the wrappers, and no row counts the buffers.

.. list-table:: Synthesized size by unit, P = 1
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - area with scan flops (um2)
     - plan (cells)
   * - internal unit
     - 19,565
     - 3,212
     - 338,621
     - 385,244
     - 13,000
   * - boundary unit
     - 17,308
     - 2,995
     - 308,163
     - 351,636
     - 6,000
   * - combiner and slicer
     - 9,208
     - 787
     - 131,080
     - 142,504
     -
   * - carrier tracker
     - 5,576
     - 1,520
     - 125,721
     - 147,784
     -
   * - combiner and tracker together
     - 14,784
     - 2,307
     - 256,802
     - 290,288
     - 6,000
   * - sequencer
     - 1,169
     - 371
     - 29,129
     - 34,514
     -
   * - register ring
     - 508
     - 120
     - 9,239
     - 10,981
     -
   * - configuration and status crossings
     - 176
     - 106
     - 6,243
     - 7,782
     -
   * - clock gates
     - 162
     - 0
     - 4,997
     - 4,997
     -
   * - synchronizers, SRAM wrappers and top level
     - 85
     - 31
     - 2,009
     - 2,459
     -
   * - ring, control and wrappers together
     - 2,100
     - 628
     - 51,617
     - 60,732
     - 5,000
   * - snapshot buffer
     - 3,705
     - 928
     - 75,908
     - 89,378
     - not listed
   * - input stage
     - 606
     - 397
     - 23,128
     - 28,891
     - not listed
   * - factor store
     - 1,690
     - 410
     - 34,132
     - 40,083
     - not listed
   * - core glue
     - 4,739
     - 1,065
     - 101,344
     - 116,802
     - not listed
   * - total
     - 64,497
     - 11,942
     - 1,189,714
     - 1,363,055
     - about 30,000

The block comes to 2.15 times the planned cells, 2.4 times the planned flops and 2.0 times the planned area. The flops alone take 11,942 x 48.99 = 585,024 um2, about the planned area of the whole block. The RTL leaves 10,145 of the 11,906 flops that remain in the flat netlist without reset (the other 36 counted flops are dropped when the netlist is flattened, see below). The kit has no flop without reset, so these are the same resettable flop with its reset pin on a tie-high cell, one for each unit, and they add only those 10 tie cells to the count. Submodule figures given as "about" come from synthesizing the submodule alone with the same script and are not part of the table.

Reasons by unit
^^^^^^^^^^^^^^^

- Internal unit. The 36 stored terms are flops, 36 x 2 x 24 = 1,728 flops. Every term operation runs two complex products. The increment pipeline multiplies ``Q_i`` or ``G_i`` (18 bits) by ``X`` or the partial error (16 bits) as four radix-4 Booth products of 8 digits in two carry-save trees of 19 rows and two 35-bit prefix adders (about 6,050 cells, 337 flops). The innovation pipeline multiplies ``Pq_i`` (17 bits) by the old ``U_ij`` (24 bits) as four products of 9 digits in two trees of 21 rows and two 42-bit adders (about 9,640 cells, 539 flops). The one-cycle term loop has 6 copies of the 36-bit read select and 6 copies of the 5-bit operand control, 6 x 36 + 6 x 5 = 246 flops where one copy of each would take 41, and 12 copies of the saturation (6 groups of 6 term registers, real and imaginary) of 49 cells each, 588 cells. The held operand, the last written value and the weight port take 3 x 48 = 144 flops, the write enables 36 and the token pipeline 162. The unit's own flops are 1,728 + 539 + 337 + 246 + 162 + 144 + 36 + 2 = 3,194, the last 2 being the update valid and the saturation flag, and the row adds the boundary unit's 18.
- Boundary unit. The eight diagonals are held as 26-bit sums, 8 x 26 = 208 flops, and the diagonal loop forms its update for both the raw and the saturated operand in two 26-bit prefix adders, beside a 24-bit adder for ``D - (D >> k)`` and 75 flops of loop control and operand. The row recursion (about 15,850 cells) has four 17 x 17 products in units A and B for ``Q``, ``E``, ``Pq``, ``L`` and ``G`` and one 24 x 17 product for ``C_i``, each with 9 radix-4 Booth digits, and prefix adders of 32, 32, 34, 33, 33 and 41 bits. The reciprocal takes about 3,500 of those cells with its normalization and four radix-4 SRT stages of two digits, each stage selecting five candidate next digits, and carries a 27-bit tag through 5 stages (135 of its 559 flops). The row files take 8 x (17 + 34 + 39 + 21) = 888 flops and the gain queues 19 entries x 41 bits = 779 flops and 20 pointer flops, for queue depths of 4, 3, 3, 2, 2, 2, 2 and 1 in rows 0 to 7. The flops add up to 208 + 75 + 888 + 799 + 547 + 478 = 2,995, where 547 are the reciprocal's own (its 12 interval flops sit in the internal unit's row) and 478 hold the row pipeline and the operands, Booth digits and carry-save sums of units A and B and of ``C_i``.
- Combiner and slicer. The one complex multiply lane of ``P = 1`` forms four 24 x 16 products with 8 radix-4 Booth digits in two carry-save trees of 19 rows and 44 bits (about 3,000 cells per tree), followed by two 44-bit accumulating adders. The partial beams of all eight rows are held for the partial errors, 8 x 32 = 256 flops, and are read through an 8:1 port into two saturating 16-bit subtractors. The other 531 flops are the carry-save product registers (162), the running sum (88), the operands (80), the cosine and sine (32), the beam and correlation outputs (86), the reference (28) and the token pipeline (55). The two product trees alone come to about the 6,000 cells that the plan gave the combiner and tracker together.
- Carrier tracker. The 16 frame accumulators take 16 x 2 x 24 = 768 flops behind 16 clock gates, with a 16:1 read of 48 bits, two saturating 24-bit adders and the pilot products (the correlator, about 1,960 cells and 922 flops). The vectoring CORDIC runs 16 iterations of two cycles on 27-bit ``x`` and ``y`` with registered shifted operands (about 1,100 cells, 133 flops). The loop filter keeps seven 32-bit words, 224 flops, and steps them on a shared 16-bit adder with a 32-bit arithmetic shifter (about 1,070 cells and 293 flops besides the detector). The rotation CORDIC runs 16 iterations of one cycle on 17-bit ``x`` and ``y`` (about 880 cells, 91 flops). Block configuration, counters and the serial forming of ``PP_f`` for the rotation service take the other 81 flops.
- Sequencer. It keeps the cosine and sine of four tags, 4 x 32 = 128 flops, the records of the four snapshots in the wavefront (63 flops) and of the committed one (19), the 48-bit active configuration, 16 flops of request frames and 97 flops of tokens, counters and control.
- Register ring and crossings. The ring holds 72 ring bits and the 48-bit shadow, 120 flops. The crossings hold the captured word (48 flops), the status word on both sides (2 x 24 = 48 flops) and 10 flops of handshake.
- Clock gates. Of the 162 scan clock gates (30.84 um2 each), 37 are in the internal unit, 60 in the boundary unit, 24 at the innovation array, 27 in the tracker and 8 in the combiner. The snapshot buffer and the input stage have 2 each, and the core clock and the configuration capture one each.
- Synchronizers, SRAM wrappers and top level. Six two-flop synchronizers take 12 flops and two reset synchronizers 4 flops with a multiplexer and a tie cell each. The nine SRAM wrappers take a tie-high, a tie-low and an inverter each (27 cells). The top level holds 15 flops for the sticky status bits, the block count and the beam-ready and ring pin registers.
- Snapshot buffer. The two written maps take 2 x 256 = 512 flops with the write decoder and a set and clear for every bit. Each half has its own 192-bit capture register, 2 x 192 = 384 flops, so that no select sits between the macros and the capture. The 192-bit half select, the read-back search over the maps and 32 flops of fill and read control make up the rest.
- Input stage. The pin register and the skid register hold 197 bits each (192 data, 4 sub-band, 1 frame start), 2 x 197 = 394 flops, beside 3 flops of control and a 197-bit output select.
- Factor store. It holds three 48-bit capture registers (144 flops), the load registers of the term and weight ports (2 x 48 = 96), three 8-bit addresses (24), 16 visited bits and 130 flops of token pipelines, with the write-data and capture selects.
- Core glue. The innovation array takes 3 slots x 8 antennas x 2 x 16 = 768 flops behind 24 clock gates, with a write select for every bit and two 24:1 read ports of 32 bits for the internal unit and the combiner. The beam FIFO takes 6 entries x 40 bits = 240 flops and 5 flops of control, the tracker port registers 48 flops and the status pulses 4.

Cells without function
^^^^^^^^^^^^^^^^^^^^^^

We searched the unit counts and the flat netlist for cells that reach no flop, port or macro, flops that hold a constant, registers that repeat others and bits that are stored but never matter. The search compared the cell types of the units with those of the netlist, propagated constants over the netlist's flops to a fixpoint, traced back from the output ports and macro inputs without passing through constant nets, and compared the next-state logic of the flops structurally. It found 101 cells that serve no function, 0.16% of the count, in the first six rows below. The first four rows (50 cells) are counted in the units but are already absent from the flat netlist, which therefore carries 51 of them. All 101 were removed from the RTL after this analysis (section "RTL freeze"), and the size above is that of the frozen RTL before the removal. The trimmed RTL synthesizes to 64,516 cells without buffers (3,634 buffers more), 11,881 flops and 1,186,090 um2 without buffers, or 1,358,545 um2 with scan flops: 61 flops and 4,510 um2 less, and 19 cells more, since the logic mapper then maps the internal unit, the boundary unit and the tracker differently (the RTL of commit ``24da64e`` itself maps to 64,404 cells with the same scripts, 93 fewer than the later commits that changed only the ``P = 2`` configuration).

.. list-table:: Candidates
   :header-rows: 1

   * - candidate
     - RTL source
     - cells
     - finding
   * - active configuration bits 47 to 35
     - ``abf_sequencer``, ``cfg_active``
     - 26 (13 flops, 13 multiplexers)
     - The sequencer, the core and the tracker read 35 bits of the word. The cells are counted in the units and are absent from the flat netlist.
   * - reserved bits 47 and 44 to 35 of the captured word
     - ``abf_config_sync``, ``cfg_word``
     - 11 flops
     - No unit reads them. Counted in the units, absent from the flat netlist.
   * - row field of the innovation tag, 3 bits in 4 stages
     - ``abf_array_rotation``, ``tag_stage``, and ``innovation_row`` of ``abf_internal_unit``
     - 12 flops
     - Read only by an assertion in ``abf_core``. Counted in the units, absent from the flat netlist.
   * - one inverter
     - not traced
     - 1
     - The units hold one inverter more than the flat netlist.
   * - reserved status bits 71 to 64 and 55 to 52 on both clock sides
     - ``abf_config_sync``, ``status_hold`` and ``ring_status``
     - 48 (24 flops, 24 multiplexers)
     - The flops reset to 0 and load 0, since the constant fields enter through the crossing's ports. The same constants reduce 12 capture cells in ``abf_ring`` to inverters.
   * - bit 1 of the carry word of ``C_i``
     - ``abf_array_row``, ``ratio_carry_reg``
     - 3 (a flop, its tie-low cell and a NAND of the adder)
     - The bit is the majority of ``ratio_sum[0]``, ``ratio_carry[0]`` and ``ratio_borrow[0]``. The tree's carry word ends in 0, and ``ratio_sum[0]`` needs bit 0 of ``D - (D >> k)`` set where ``ratio_borrow[0]`` needs it clear. Mapping found the constant, and no flop optimization follows mapping.
   * - repeated registers that are read
     - see below
     - 32 flops
     - Equal next-state logic in the netlist.
   * - term-loop forward
     - ``abf_internal_unit`` and ``abf_boundary_unit``
     - about 116
     - Kept by the specification (section "Term loop") for any schedule table. No two consecutive operations of a unit name the same term at ``P = 1``, so the forward select is never set. It alone uses 13 flops and 20 other cells, and 83 cells would reduce to wires or inverters without it.
   * - ``round_active`` status path
     - ``abf_config_sync`` and ``abf``
     - 7 (3 flops, 4 gates)
     - Kept by the specification (section "Late change"). It reads 0 in functional mode.
   * - bits fixed by the schedule or the value range
     - ``abf_array_row``, ``abf_array_rotation``, ``abf_array_increment``
     - 37 flops and a clock gate
     - See below.

The repeated registers, 32 flops, are these:

- bit 25 of the boundary unit's 26-bit diagonal sums, which always equals bit 24 because ``D - (D >> k)`` and ``E`` are both 24-bit values, in the 8 stored sums, the last sum and the reciprocal's input (10 flops),
- the committed record's sub-band and ``previous_subband`` in the sequencer (4 flops),
- the combiner's ``index_stage`` and the factor store's ``weight_group_stage`` (9 flops),
- the valid pipelines of the factor store and the internal unit (4 flops),
- ``phase_lock`` and bit 3 of ``lock_count`` in the loop filter (1 flop),
- bits 18 and 17 of the correlator's ``pending_real`` and ``pending_imag`` (2 flops),
- bits 31 and 30 of the loop filter's ``scaled_error`` (1 flop),
- one Booth digit bit of unit B's second lane, whose multiplier is always a mantissa with bit 16 clear (1 flop).

Synthesis keeps them because they sit in different units or become equal only after mapping. The bits that the schedule or the value range fixes, 37 flops, are these:

- row 0's likelihood entry, which only ever holds ``L_0 = 32768`` (17 flops and its clock gate),
- bit 16 of the other seven likelihood entries and of the held product, since ``L`` stays below 2^16 (8 flops),
- bits 3 to 0 of the innovation products, which a shift of ``1 + e_o``, at least 4, never selects (8 flops),
- bits 1 to 0 of the increment products, which a shift of 14 or ``e_n - 1``, at least 2, never selects (4 flops).

Synthesis cannot see these, since they rest on the schedule and on the bounds that the specification gives (sections "Reciprocal" and "One snapshot update").

RTL freeze
----------

The RTL is frozen at commit ``24da64e``, the last to change rtl/ or design.json. Its logic is that of ``85feae2``; the later commit rewrote a divider table as a constant function for Icarus, and a Yosys SAT miter shows the module unchanged. A later RTL change needs a reason from a report, a review or a failing test, and names it.

Commits ``c3a5a31`` and ``28aa3bd`` changed the array row, the factor store and the sequencer for the ``P = 2`` configuration, whose simulation failed. Every change sits behind ``P``, and a Yosys equivalence check of the three modules before and after shows ``P = 1`` unchanged. The later changes to the carrier tracker, its loop filter and both CORDICs, made for the eleven ``make bench-p2`` runs that failed the loop-step latency, sit behind ``P`` as well, and a Yosys equivalence check of the tracker with its submodules, with each clock gate modelled as its latch and gate, shows ``P = 1`` unchanged.

``make equiv-p1`` repeats the check for every RTL file that differs from ``24da64e``. It elaborates the block from its top at ``P = 1``, flattens each instance of a changed module with its submodules, models every clock gate as its latch and gate and leaves the SRAM macros as shared black boxes. A module whose ports changed, or that equals its frozen version only with the ties that the block gives its inputs, is proven as part of the module that instantiates it, and a changed package with the whole block, as a table in ``scripts/equiv_p1.sh`` lists them. Each side is optimized alone with its don't-care behaviour kept, and its flops are split into bits, so that the bits that a narrower register keeps are matched with the frozen ones. The plain forms in rtl/original are no part of the block and are left to the trace compare. A changed file that holds no single module or package of its own name fails the check, and ``make equiv-p1-fault`` shows it failing on an inverted clock-gate enable in the rotation CORDIC. The proof is by induction, and it shows that the two sides never part once they have agreed for five steps of the global clock (two and a half clock cycles), so the start from reset is not part of it.

Commits ``19318f1``, ``31b6280``, ``c47cb38`` and ``dc3be27`` remove the cells that the size analysis of the frozen netlist finds to serve no function (section "Planned size", table "Candidates"). Bit 1 of the registered carry word of ``C_i`` in the array row is always 0, and it no longer takes a flop, a tie cell and a NAND of the adder. The reserved status fields are tied to 0 inside the configuration crossing as well as at the top, so that synthesis of the crossing keeps none of their 24 flops on the two clock sides or their 24 hold multiplexers; they still read 0 at the ring. The captured word and the sequencer's active word hold only the block configuration, ring bits 34 to 0 (``block_config_t``), which takes 11 reserved flops from the one and 13 flops and 13 multiplexers from the other, and ``clear_sticky`` and the pending ``round_enable`` keep flops of their own. The innovation tag loses its row field, 12 flops. Its one reader, the row-start assertion in the core, keeps its check by taking the row from ``rotation_row`` four core cycles earlier, and the bench fails when that delay is three or five. The term-loop forward, the ``round_active`` status path, the repeated registers and the bits fixed by the schedule or the value range stay.

``make equiv-p1`` proves the changed modules equal to the freeze at ``P = 1``, the crossing, core, sequencer, tracker and internal unit as part of the whole block (6 instances, the whole block in about a minute), and ``make equiv-p1-fault`` still fails on the rotation's cosine. ``make bench``, ``make bench-p2`` and ``make trace-compare`` pass all 12 runs, the port traces of the 12 bench runs are identical to those of commit ``13eb5d0`` before the change, and ``make xcheck-reset`` passes, as do sign-off's lock, design, bench, coverage and mutant checks (mutants 28 of 30 and 20 of 20). Synthesis gives 11,881 flops, 61 fewer, and 1,186,090 um2 without buffers, 3,624 um2 less (1,358,545 um2 with scan flops). It gives 64,516 cells without buffers, though, 19 more than the frozen netlist: the sequencer and the crossing lose 40 and 58 cells, but ABC maps the internal unit, the boundary unit and the tracker with 24, 48 and 45 more. Its mapping moves as far on changes that keep the logic, since the RTL of ``24da64e`` gives 64,404 cells with the same scripts. The outline stays as fixed from the frozen netlist.

Three faults of the configuration and status crossings, found by directed tests at the ports (the ``race`` case of bench run ``config_midblock`` and the ``held_update`` and ``held_status`` cases of ``ring_handshake``), change the function after the freeze. A block now takes a waiting word when its first snapshot commits (section "Configuration boundaries"), a ring-side reset synchronizer of ``rst_n`` lets ring updates through during a main reset, and a capture during a main reset returns status 0 (section "Clocks, resets and test"). ``make equiv-p1`` applies the same mends, written against the frozen sources in tb/equiv/mends.patch, to the frozen side, so every other change must still match the freeze, and ``abf_array_lane``, which no module instantiated, is removed from the sources. The mends add the synchronizer's 2 flops and take the per-snapshot take bit out of the sequencer's records. Synthesis gives 64,476 cells without buffers and 68,114 with them, 40 and 35 fewer than before (run f18).

The outline is fixed from the frozen netlist at two targets: the channelizer's notch takes a quarter of the bounding box, and the netlist fills 52% of the L core at the floorplan. The notch is half the box in each direction, so the L core of ``s`` by ``s`` notch and 7.68 um by 7.56 um margins is ``(2s - 15.36)(2s - 15.12) - s^2``, and it must equal ``(A + M) / 0.52`` for the standard-cell area ``A`` with scan flops and the macro area ``M``. The frozen netlist has ``A`` = 1,363,055 um2 and ``M`` = 771,633 um2, so the L core is 4,105,169 um2 and ``s`` = 1,179.95 um, rounded to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - bounding box of the die
     - 2,359.68 x 2,358.72 um (5,565,824 um2)
   * - notch
     - 1,179.84 x 1,179.36 um, 25.00% of the box
   * - east arm width, north arm height
     - 1,179.84 um, 1,179.36 um
   * - L core area, notch excluded
     - 4,102,692 um2
   * - starting utilization
     - 51.97% (standard cells 1,360,715 um2 with scan flops, macros 771,633 um2)

The figures come from the floorplan check on the floorplanned database of the frozen netlist (``make floorplan``, then ``scripts/check_floorplan.py``). The earlier floorplans kept the notch at its planned 1,050.24 x 831.60 um and grew the north arm to 1,636.74 um, so the notch was 17.3% of a 2,050.56 x 2,468.34 um box, and every run up to full-10 was made on that outline.
