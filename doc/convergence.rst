Convergence
^^^^^^^^^^^

We compare the fixed-point update with a floating-point complex RLS that runs on the same scaled inputs with the same forgetting factor, the a priori error and the same reference sequence. The scenario has one interferer 40 dB over noise at -35 degrees, a desired QPSK pilot signal at 0 dB SNR per antenna at 10 degrees, and noise of 5 LSB rms at the 12-bit input, on all 16 sub-bands for 320 updates per sub-band. The figures are averages over the last 100 updates of the four pilot sub-bands. The fixed-point weights are taken to the antenna domain through the stored triangle before they are compared. Suppression is the interferer's gain relative to the desired signal's gain, against a single antenna. The bench case ``interferer`` holds the first 3 blocks of the same stream.

The study runs in both revisions:

- ``make convergence`` runs it on the base, with ``input_shift`` 1.
- ``make eco-convergence`` runs it on the late change's patched tree four times, with ``input_shift`` 1 and 3, each with ring bit 45 (``round_enable``) clear and set. With the bit clear the late change's model gives exactly the base results, and every figure that ``make convergence`` prints is the same.

Each run prints its figures as ``FIGURE`` lines. The a priori error is the power of the reference less the beam sample, relative to the reference's power. The diagonal figures are the mean diagonal term of rows 1 to 7 in LSB, and for the float RLS the diagonal of the square-root-free factor of its weighted correlation matrix at the same scale. The step bias is the mean of ``D_i' - (lambda D_i + E_i)`` over rows and updates, where ``E_i`` is the increment before its shift by 14, so it collects the error of both the forgetting term and that shift.

.. list-table:: Figures of ``make eco-convergence``
   :header-rows: 1

   * - figure
     - ``input_shift`` 1, bit 45 clear (truncated)
     - ``input_shift`` 1, bit 45 set (rounded)
     - ``input_shift`` 3, bit 45 clear (truncated)
     - ``input_shift`` 3, bit 45 set (rounded)
   * - weight error against the float RLS
     - -7.5 dB
     - +2.3 dB
     - -13.8 dB
     - -7.2 dB
   * - interference suppression, fixed point
     - 67.5 dB
     - 63.1 dB
     - 66.0 dB
     - 65.7 dB
   * - interference suppression, float RLS
     - 69.6 dB
     - 68.5 dB
     - 71.0 dB
     - 71.6 dB
   * - output SINR, fixed point
     - 8.1 dB
     - 6.2 dB
     - 8.6 dB
     - 8.3 dB
   * - output SINR, float RLS
     - 8.9 dB
     - 8.8 dB
     - 8.6 dB
     - 8.6 dB
   * - optimum SINR
     - 9.0 dB
     - 9.0 dB
     - 9.0 dB
     - 9.0 dB
   * - a priori error, fixed point
     - -8.2 dB
     - -5.3 dB
     - -8.4 dB
     - -7.9 dB
   * - a priori error, float RLS
     - -9.1 dB
     - -8.0 dB
     - -7.5 dB
     - -7.5 dB
   * - diagonal of rows 1 to 7, fixed point
     - 63.0 LSB
     - 59.5 LSB
     - 295.1 LSB
     - 282.7 LSB
   * - diagonal of rows 1 to 7, float RLS
     - 18.7 LSB
     - 18.7 LSB
     - 361.8 LSB
     - 361.8 LSB
   * - diagonal step bias
     - +0.64 LSB
     - -0.39 LSB
     - +0.06 LSB
     - -0.44 LSB
   * - loop steps with ``phase_lock`` set, last half
     - 34%
     - 8%
     - 37%
     - 34%

The float RLS figures move between columns because the float RLS takes its references from the fixed-point run.

With the bit clear the fixed-point beam converges to within 1 dB of the optimum SINR, and the weights settle at the least-squares solution rather than a fraction of it (finding R1). The weight error comes from the resolution of the diagonal terms. With ``input_shift`` 1, a noise-level innovation gives an increment ``E_i`` below 1 LSB, which truncates to zero, so the diagonals of rows 1 to 7 rest at the floor left by the truncated forgetting term (``2^k - 1``, 63 at ``k`` = 6) against 18.7 LSB in the float RLS. This acts as a diagonal load of about four times the noise power and costs about 0.7 dB of SINR. With ``input_shift`` 3 the increments are resolved and the SINR matches the float RLS, at the price of saturating inputs above half of the converter's range.

Decision sub-bands
~~~~~~~~~~~~~~~~~~

The figures above are those of the four pilot sub-bands. The other 12 adapt on their own decisions, and from a main reset with the default ``pilot_mask`` they never converge. After 320 updates of the convergence scenario, averaged over the last 100 as above, their suppression is -3.7 to 26.5 dB and their SINR -34.4 to -13.0 dB. With pilots sent on every sub-band and ``pilot_mask`` 0xFFFF for the first 8 blocks, then the default mask with data on the 12 sub-bands, they track like the pilot sub-bands: 61.6 to 72.1 dB of suppression and 7.9 to 8.4 dB of SINR, against 60.4 to 72.3 dB and 7.9 to 8.4 dB on the pilot sub-bands of the same run. Four such blocks were not enough.

Rounding and truncation
~~~~~~~~~~~~~~~~~~~~~~~

The stored terms are updated in the squared-Givens form with fixed-point terms (the reference paper on QR-array architectures for adaptive weight calculation, section 4.2), and each update takes two truncations:

- The forgetting term ``T >> k`` rounds toward minus infinity, so ``T - (T >> k)`` lies on average half an LSB above ``lambda T``.
- The increment's shift by 14 rounds toward minus infinity as well, so ``E_i`` lies on average half an LSB below its exact value. The off-diagonal increments are shifted the same way.

In the base the two offset each other. Where the increments are resolved (``input_shift`` 3), the diagonal step bias is +0.06 LSB. The late change rounds the forgetting term and removes the first half LSB alone, which leaves the second: -0.44 LSB per update, about 28 LSB over the memory of 64 updates at ``k`` = 6, or 8% of the float RLS's diagonal. The weight error rises from -13.8 dB to -7.2 dB and the SINR falls by 0.3 dB.

At ``input_shift`` 1 rounding lowers the floor to ``2^(k-1) - 1`` (31 at ``k`` = 6), but the diagonals of rows 1 to 7 still average 59.5 LSB, because the interferer is cancelled less well, and every figure is worse than in the base: +2.3 dB of weight error against -7.5 dB, 6.2 dB of SINR against 8.1 dB, an a priori error 2.8 dB higher and the loop locked in 8% of the last steps against 34%.

On these figures the truncated forgetting term is the better numerics at both input scalings, and ``round_enable`` should stay clear, its default. Rounding the forgetting term alone gives up the offset between the two truncations that the base relies on.

With rounding at ``k`` = 4 the likelihood weight can leave its 16 bits. A diagonal that steps from 8 to 7 raises ``L`` by 8/7, and zero input on a sub-band that has not been visited takes all eight rows there in the same update, to 32,768 x (8/7)^8, about 95,000. The model stops on any ``C_i`` or ``L_(i+1)`` of 2^16 or more (model test ``test_likelihood_weight_leaves_16_bits_at_k4``). The bench case ``round_midblock`` reaches 63,396 at ``k`` = 4 with zero input on sub-bands that were visited before.

Carrier loop
~~~~~~~~~~~~

We run the carrier loop on the scenario of bench case ``phase_step``: the desired signal at 10 dB SNR per antenna with a frequency offset of 0.002 turn per frame and a 1/8-turn phase step at frame 64 (frames counted from the first after the main reset), the convergence scenario's interferer, and complex noise of 5 LSB rms (3.5 LSB per component). The table gives, over 200 noise streams of 192 frames (scenario seeds 1000 to 1199), the frame at which ``phase_lock`` is first set and the number of frames after the step at which it is set again, for that scenario and two variants.

.. list-table:: Lock of the carrier loop over 200 noise streams
   :header-rows: 1

   * - scenario
     - first set
     - held from then to the step
     - set again after the step
     - held from then to frame 191
   * - interferer, 5 LSB rms complex noise
     - frame 17 to 55, median 33
     - 123 streams
     - 39 to 47 frames, median 39
     - 168 streams
   * - no interferer, 5 LSB rms complex noise
     - frame 10
     - 169 streams
     - 39 frames
     - 195 streams
   * - interferer, 5 LSB rms per component
     - frame 12 to 39, median 23
     - 118 streams
     - 39 to 50 frames, median 39
     - 177 streams

Noise clears the lock now and then, and the loop sets it again. The bench case's own stream locks at frame 39 and again 39 frames after the step, and holds the lock both times. The vector generator fails if that stream does not lock, and hold the lock, within 48 frames from the start and after the step. At 0 dB SNR per antenna the phase noise of the correlation is close to the lock window, and ``phase_lock`` is set in only about a third of the steps.
