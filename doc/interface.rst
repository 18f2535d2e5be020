abf interface specification
===========================

This is the contract at the ports and registers of ``abf``. A testbench written from it, with the arithmetic of the block specification, can check the block without looking inside. All ports are synchronous to ``clk`` except the ring and test ports, which are synchronous to ``ring_clk``, and the two resets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - main reset, active low, asynchronous assert
   * - ``snap_valid``
     - in
     - 1
     - ``clk``
     - snapshot transfer request
   * - ``snap_ready``
     - out
     - 1
     - ``clk``
     - snapshot accepted when high with ``snap_valid``
   * - ``snap_data``
     - in
     - 192
     - ``clk``
     - antenna ``m`` I in bits ``24m+23:24m+12``, Q in ``24m+11:24m``, 12-bit signed
   * - ``snap_subband``
     - in
     - 4
     - ``clk``
     - sub-band index of the snapshot
   * - ``snap_frame_start``
     - in
     - 1
     - ``clk``
     - the snapshot is the first of a frame
   * - ``beam_valid``
     - out
     - 1
     - ``clk``
     - beam sample available
   * - ``beam_ready``
     - in
     - 1
     - ``clk``
     - beam sample taken when high with ``beam_valid``
   * - ``beam_data``
     - out
     - 32
     - ``clk``
     - a priori beam sample, I in bits 31:16, Q in 15:0, 16-bit signed at 2^-15
   * - ``beam_subband``
     - out
     - 4
     - ``clk``
     - sub-band of the sample
   * - ``beam_frame``
     - out
     - 4
     - ``clk``
     - frame number of the sample in its block
   * - ``phase_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse per loop step, no backpressure
   * - ``phase_value``
     - out
     - 32
     - ``clk``
     - loop phase after the step, signed, 2^-16 turn, unwrapped
   * - ``phase_lock``
     - out
     - 1
     - ``clk``
     - lock flag, valid with ``phase_valid`` and held between steps
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous assert
   * - ``ring_si``
     - in
     - 1
     - ``ring_clk``
     - serial data in
   * - ``ring_so``
     - out
     - 1
     - ``ring_clk``
     - serial data out, bit 0 of the ring
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - load configuration read-back and status into the ring
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - copy the ring's configuration bits into the shadow and send them to ``clk``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, 0 until chains are stitched

Every port except the resets is registered at the pin inside the block. Outputs are driven from flops.

Snapshot port
-------------

A transfer happens on a rising ``clk`` edge with ``snap_valid`` and ``snap_ready`` both high. ``snap_ready`` does not depend combinationally on ``snap_valid``. The source may hold or change the payload freely while ``snap_ready`` is low.

The frame start is authoritative. The frame number of a snapshot is the count of frame starts since its half began filling, less one. After a main reset, snapshots are accepted and discarded until the first transfer with ``snap_frame_start`` high, which becomes frame 0 of block 0 in half A.

.. list-table:: Cases on the snapshot port
   :header-rows: 1

   * - case
     - outcome
   * - a frame start that would begin frame 16 of the filling half
     - the halves swap, and the snapshot becomes frame 0 of the other half; if that half is still being processed, the snapshot is held and ``snap_ready`` is low until the half is free; one more transfer may already have been accepted in the cycle after, and it is held as well, so no accepted snapshot is lost
   * - a second snapshot of a sub-band in one frame
     - it replaces the first in that slot; status bit ``dup_seen`` is set
   * - a dropped snapshot (a slot not written)
     - the slot is skipped at read-back; no beam sample is emitted for it
   * - a frame start that arrives early (fewer than 16 snapshots in the frame)
     - the frame ends; the unwritten slots of the frame are skipped
   * - a frame with more than 16 frame starts' worth of snapshots
     - impossible by construction; every frame start advances the frame number
   * - the filling half is complete and the other half is still being processed
     - ``snap_ready`` stays high until the 17th frame start is seen, then falls as above

The snapshot of a slot is read back exactly once, in the block that its half holds. Snapshots are read back sub-band major: sub-band 0 frames 0 to 15, then sub-band 1, and so on.

Beam port
---------

A transfer happens on a rising ``clk`` edge with ``beam_valid`` and ``beam_ready`` both high. ``beam_valid`` stays high and the payload stays stable until the transfer. One beam sample is emitted for every snapshot read back, in read-back order, carrying that snapshot's sub-band and frame numbers. ``beam_ready`` low never loses a sample. It stops the sequencer from issuing further snapshots once the output FIFO has no room for every sample in flight, so a long stall also stalls the snapshot port once both halves are occupied. ``beam_ready`` low at a sub-band change is handled like any other stall, and the factor swap waits with the next snapshot.

The beam data are bit-exact to the arithmetic of the block specification. The latency from a snapshot to its beam sample is not specified.

Phase port
----------

``phase_valid`` pulses for one cycle for each loop step, 16 per block, in frame order (frame 0 to 15 of the block). ``phase_value`` and ``phase_lock`` are held until the next step. There is no backpressure. After a main reset ``phase_value`` is 0 and ``phase_lock`` is 0.

Register ring
-------------

The ring is a 72-bit shift register on ``ring_clk``. ``ring_si``, ``ring_capture`` and ``ring_update`` are registered at the pins, so the values sampled on a rising ``ring_clk`` edge act on the next rising edge, and ``ring_so`` changes on that edge. The table gives the action for the values sampled on the previous edge, once the ring is out of reset:

.. list-table::
   :header-rows: 1

   * - ``ring_update``
     - ``ring_capture``
     - action
   * - 0
     - 0
     - shift: ``ring <= {ring_si, ring[71:1]}``, so ``ring_so`` gives bit 0 first
   * - 0
     - 1
     - capture: ``ring[47:0] <=`` the shadow, ``ring[71:48] <=`` the latest status word
   * - 1
     - x
     - update: the shadow ``<= ring[47:0]`` and a transfer to ``clk`` starts; the ring is not shifted, and a capture in the same edge is ignored

An update sampled on the first to fifth ``ring_clk`` edge after an update that was taken is ignored while ``rst_n`` stays high, because the earlier transfer to ``clk`` is still in flight. A host that shifts all 72 bits between updates never meets this case. A main reset ends the transfer, and an update sampled while ``rst_n`` is low is taken into the shadow. The one exception is an update on the first edge after ``rst_n`` falls within those five edges, which may be taken or ignored. The capture that the release of ``rst_n`` asks for (section "Resets") is a transfer like any other, so an update sampled on the third to seventh ``ring_clk`` edge after ``rst_n`` rises is ignored. An update taken while ``rst_n`` is low, or on the first or second edge after it rises, reaches ``clk`` with that capture.

.. list-table:: Ring map
   :header-rows: 1

   * - bits
     - field
     - default
     - function
   * - 1:0
     - ``forget_shift``
     - 2
     - forgetting shift ``k`` = 4, 5, 6, 8
   * - 3:2
     - ``input_shift``
     - 1
     - input scaling, ``X = A << (2 + input_shift)``
   * - 19:4
     - ``pilot_mask``
     - 0x8421
     - bit ``s`` set: sub-band ``s`` carries pilots
   * - 22:20
     - ``kp_shift``
     - 2
     - phase gain ``2^-(kp_shift + 1)``
   * - 26:23
     - ``ki_shift``
     - 6
     - frequency gain ``2^-(ki_shift + 1)``
   * - 34:27
     - ``corr_threshold``
     - 16
     - correlation magnitude threshold, compared with ``MAG >> 8``
   * - 44:35
     - reserved
     - 0
     - read back as written, no effect
   * - 45
     - ``round_enable``
     - 0
     - round the forgetting term; read back as written; no effect in the base revision. Supported with ``forget_shift`` 1 to 3 only: leave it clear with ``forget_shift`` 0 (specification, section "Late change")
   * - 46
     - ``clear_sticky``
     - 0
     - when a transfer carries it set, ``dup_seen`` and ``sat_seen`` clear in ``clk`` at the capture; not applied at the block start
   * - 47
     - reserved
     - 0
     - read back as written, no effect
   * - 48
     - ``dup_seen``
     - 0
     - status, sticky: a slot was written twice
   * - 49
     - ``sat_seen``
     - 0
     - status, sticky: a term update saturated
   * - 50
     - ``phase_lock``
     - 0
     - status, the lock flag
   * - 51
     - ``round_active``
     - 0
     - status, the ``clk``-side rounding enable; 0 in the base revision
   * - 55:52
     - reserved
     - 0
     - status, reads 0
   * - 63:56
     - ``block_count``
     - 0
     - status, blocks whose first snapshot has been read since the main reset, modulo 256
   * - 71:64
     - reserved
     - 0
     - status, reads 0

A transfer reaches ``clk`` on the third rising ``clk`` edge after the ``ring_clk`` edge on which its update acts, or on the fourth when its synchronizer resolves late. Fields 0 to 34, and ``round_enable`` in the late change, take effect at the next block boundary, the ``clk`` edge on which the block's first snapshot is committed (block specification, section "Configuration boundaries"). Each block runs wholly on one word, the latest that reached ``clk`` before its boundary. A word that reaches ``clk`` on that edge or later waits for the next block, and a waiting word is dropped only when a later word replaces it. No port shows the boundary, but it comes:

- at least 4 ``clk`` cycles after the transfer of the frame start that completes the block's half,
- at least 126 ``clk`` cycles (143 at ``P = 2``) before the block's first beam sample is transferred,
- after the old block's last ``phase_valid`` pulse, when a word is waiting.

A word that reaches ``clk`` no later than the third rising ``clk`` edge after that frame start's transfer is therefore in effect for the block, unless a later word replaces it, and a word that reaches ``clk`` 126 cycles (143 at ``P = 2``) or less before the block's first beam sample waits for the next block.

The status word is sampled in ``clk`` once per round trip of its handshake, every 6 ``ring_clk`` cycles, and the ring side loads each sample on the third ``ring_clk`` edge after it. Except in the first ten ``ring_clk`` edges after ``ring_rst_n`` rises (section "Resets"), a capture therefore returns a status no older than 9 ``ring_clk`` cycles, and a change in ``clk`` is shown by every capture whose ``ring_capture`` is sampled on the ninth ``ring_clk`` edge after the change or later.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low, any time
     - ``snap_ready``, ``beam_valid`` and ``phase_valid`` fall at once (asynchronously); the snapshot buffer, written maps, visited bits, factor state in flops, tracker and status are cleared, and a capture returns status 0; samples in flight are lost; the configuration shadow and the ring are untouched
   * - ``rst_n`` rises
     - the ``clk`` domain leaves reset on the second ``clk`` rising edge after; it then asks the ring side for a capture of the shadow, and ``snap_ready`` rises only after that capture has arrived; the first transfer accepted is the first one in which ``snap_ready`` is high, and it is taken like any other
   * - ``ring_rst_n`` low, any time
     - the ring, the shadow and the status copy return to their defaults; ``ring_so`` is 0; the ``clk`` domain keeps running on its held configuration and, except in the case below, never captures the defaults or a partial word; ``ring_rst_n`` must stay low for at least 2 ``clk`` cycles, and ``clk`` must run
   * - ``ring_rst_n`` rises
     - the ring leaves reset on the third ``ring_clk`` rising edge after; pin values sampled before that edge are ignored, and those sampled on it and after are taken (and act one edge later, as every ring access does); a capture sampled on the third or fourth edge returns status 0; one sampled on the fifth to tenth edge returns the status that ``clk`` sampled after the fourth ``ring_clk`` edge before ``ring_rst_n`` fell and no later than the fourth ``clk`` edge after the fall (where ``ring_rst_n`` fell again before ``clk`` saw the status acknowledge that the ring side sets on the fifth ``ring_clk`` edge after the previous rise, which it does no later than one ``clk`` cycle and the acknowledge's flop delay after that edge, the fall that counts is the earlier one, back through any run of such falls), because the ``clk`` side of the status handshake has no ring reset and holds that sample until the ring side, out of reset, has loaded it; one sampled on the eleventh edge or later follows the rule of section "Register ring"
   * - ``ring_rst_n`` low before the capture that the release of ``rst_n`` asks for has arrived
     - the ``clk`` domain takes, whole, either the word that the shadow held or the defaults; ``snap_ready`` rises once that capture has arrived, before the sixth ``ring_clk`` edge after ``ring_rst_n`` rises
   * - ``ring_rst_n`` falls less than 2 ``clk`` cycles after the ``ring_clk`` edge on which an update acts
     - the transfer either completes with the updated word or is dropped; a word is never applied in part; a later fall always lets the transfer complete
   * - ``rst_n`` low while a transfer from the ring is in flight
     - the transfer is dropped; after the release, the ``clk`` domain asks for the shadow again, which holds the updated word

The main domain needs ``ring_clk`` running and the ring out of reset for ``snap_ready`` to rise after a main reset.

Test
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1 and both clocks run at 25 MHz. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the 8 chains on ``clk``, and ``scan_in[8]`` and ``scan_out[8]`` the chain on ``ring_clk``.
