diff --git a/model/abf_model.py b/model/abf_model.py
index 7a348bb..56e36ac 100644
--- a/model/abf_model.py
+++ b/model/abf_model.py
@@ -20,6 +20,7 @@ LOCK_FRAMES = 8
 LOCK_MAX = 15
 ACC_WIDTH = 24
 FORGET_K = (4, 5, 6, 8)
+ROUNDING = True                             # ring bit 45 rounds the forgetting term (late change)
 
 
 # INTEGER HELPERS
@@ -178,6 +179,7 @@ def boundary_op(d, x, l, k, round_enable=False):
     m_new, e_new = reciprocal(d_new)
     c = ((d - (d >> k)) * m_new) >> (1 + e_new)
     l_next = (l * c) >> 15
+    assert c < 1 << 16 and l_next < 1 << 16, (c, l_next)
     pq = ((x[0] * m_old) >> 15, (x[1] * m_old) >> 15)
     g = ((q[0] * m_new) >> 15, (q[1] * m_new) >> 15)
     return RowResult(d_new, m_old, e_old, m_new, e_new, q, c, l_next, pq, g, saturated)
@@ -466,14 +468,18 @@ class BeamSample:
 
 
 class Processor:
-    """Read-back, snapshot updates and carrier tracker of the main domain."""
+    """Read-back, snapshot updates and carrier tracker of the main domain.
 
-    def __init__(self, rounding=False):
+    rounding False models the base revision, in which ring bit 45 has no effect.
+    """
+
+    def __init__(self, rounding=ROUNDING):
         self.rounding = rounding
         self.states = [None] * SUBBANDS
         self.tracker = TrackerState()
         self.sat_seen = False
         self.block_count = 0
+        self.round_active = False
         self.trace = None                   # list of (subband, frame, x, result, state) when set
 
     def process_block(self, block, cfg):
@@ -482,6 +488,7 @@ class Processor:
         start_block(tracker)
         rotations = [cordic_rotate(predicted_phase(tracker, f)) for f in range(FRAMES)]
         round_enable = bool(self.rounding and cfg.round_enable)
+        self.round_active = round_enable
         beams = []
         phases = []
         for subband in range(SUBBANDS):
@@ -523,9 +530,10 @@ class RunResult:
     dup_seen: bool
     sat_seen: bool
     configs: list
+    round_active: bool = False
 
 
-def run_stream(snapshots, configs, rounding=False):
+def run_stream(snapshots, configs, rounding=ROUNDING):
     """Outputs of one run from a main reset.
 
     configs maps a block index to the configuration that applies from that
@@ -543,4 +551,5 @@ def run_stream(snapshots, configs, rounding=False):
         block_beams, block_phases = processor.process_block(block, cfg)
         beams.extend(block_beams)
         phases.extend(block_phases)
-    return RunResult(beams, phases, len(blocks), dup_seen, processor.sat_seen, used)
+    return RunResult(beams, phases, len(blocks), dup_seen, processor.sat_seen, used,
+                     processor.round_active)
diff --git a/model/convergence.py b/model/convergence.py
index 1f98f4a..8065576 100644
--- a/model/convergence.py
+++ b/model/convergence.py
@@ -8,7 +8,7 @@ import numpy as np
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from abf_model import FRAMES, SUBBANDS, Config, Processor, fill_blocks
+from abf_model import FRAMES, SUBBANDS, Config, Processor, fill_blocks, initial_state
 from float_rls import FloatRls, antenna_weights, to_complex
 from scenario import Scenario, steering
 
@@ -47,6 +47,12 @@ def db(value):
     return 10 * np.log10(value)
 
 
+def float_diagonals(rls):
+    """Diagonal terms, in LSB, of the triangle of the float RLS's weighted correlation."""
+    pivots = np.abs(np.diag(np.linalg.cholesky(np.linalg.inv(rls.p)))) ** 2
+    return pivots * 65536
+
+
 def main():
     parser = argparse.ArgumentParser(
         description='Convergence of the fixed-point abf update against a floating-point RLS.')
@@ -58,8 +64,8 @@ def main():
     parser.add_argument('--snr', type=float, default=0.0, help='desired over noise per antenna, dB')
     parser.add_argument('--input-shift', type=int, default=None, help='input_shift field')
     parser.add_argument('--forget-shift', type=int, default=None, help='forget_shift field')
-    parser.add_argument('--late-change', action='store_true',
-                        help='round the forgetting term (round_enable set, late-change silicon)')
+    parser.add_argument('--round-enable', action='store_true',
+                        help='set ring bit 45, which rounds the forgetting term')
     args = parser.parse_args()
 
     cfg = Config()
@@ -67,13 +73,13 @@ def main():
         cfg = replace(cfg, input_shift=args.input_shift)
     if args.forget_shift is not None:
         cfg = replace(cfg, forget_shift=args.forget_shift)
-    if args.late_change:
+    if args.round_enable:
         cfg = replace(cfg, round_enable=1)
     scenario = Scenario(args.seed, noise_rms=args.noise, snr_db=args.snr,
                         desired_angle=DESIRED_ANGLE, interferers=((args.inr, INTERFERER_ANGLE),),
                         pilot_mask=cfg.pilot_mask)
     blocks, _ = fill_blocks(stream(scenario, args.blocks))
-    processor = Processor(rounding=args.late_change)
+    processor = Processor()
     processor.trace = []
     locks = []
     for block in blocks:
@@ -87,10 +93,18 @@ def main():
     error_power = reference_power = 0.0
     suppression = {'fixed': [], 'float': []}
     sinr = {'fixed': [], 'float': []}
+    output_error = {'fixed': [], 'float': []}
+    diagonals = {'fixed': [], 'float': []}
+    step_bias = []
+    lam = 1.0 - 2.0 ** -cfg.k
+    previous = {}
     for subband, _, x, result, state in processor.trace:
         if subband not in rls:
             continue
-        rls[subband].update(to_complex(x, 2.0 ** -15), complex(*result.r) / 32768)
+        old = previous.get(subband, initial_state())
+        previous[subband] = state
+        reference = complex(*result.r) / 32768
+        output = rls[subband].update(to_complex(x, 2.0 ** -15), reference)
         counts[subband] += 1
         if counts[subband] <= args.blocks * FRAMES - args.window:
             continue
@@ -103,6 +117,18 @@ def main():
             suppression[name].append(ratio)
             sinr[name].append(value)
 
+        # A priori error against the reference, and the diagonals of rows 1 to 7
+        fixed_output = complex(*result.y) / 32768
+        output_error['fixed'].append(abs(reference - fixed_output) ** 2 / abs(reference) ** 2)
+        output_error['float'].append(abs(reference - output) ** 2 / abs(reference) ** 2)
+        diagonals['fixed'].append(np.mean(state.d[1:]))
+        diagonals['float'].append(np.mean(float_diagonals(rls[subband])[1:]))
+
+        # Diagonal update against lambda * D + E with the increment taken before its shift
+        for row, innovation, d_old, d_new in zip(result.rows, result.innovations, old.d, state.d):
+            exact = (row.q[0] * innovation[0] - row.q[1] * innovation[1]) / 2.0 ** 14
+            step_bias.append(d_new - lam * d_old - exact)
+
     print('scenario: %d updates per sub-band, interferer %.0f dB and desired %.0f dB over noise '
           '(%.1f LSB rms), sub-bands %s, %s' % (args.blocks * FRAMES, args.inr, args.snr,
                                                 args.noise, pilots, cfg))
@@ -113,6 +139,11 @@ def main():
         ('sinr_fixed_db', db(np.mean(sinr['fixed']))),
         ('sinr_float_db', db(np.mean(sinr['float']))),
         ('sinr_optimum_db', db(np.mean([optimum_sinr(s, scenario) for s in pilots]))),
+        ('output_error_fixed_db', db(np.mean(output_error['fixed']))),
+        ('output_error_float_db', db(np.mean(output_error['float']))),
+        ('diagonal_fixed_lsb', np.mean(diagonals['fixed'])),
+        ('diagonal_float_lsb', np.mean(diagonals['float'])),
+        ('diagonal_step_bias_lsb', np.mean(step_bias)),
         ('locked_steps_last_half', np.mean(locks[len(locks) // 2:])),
     ]
     for name, value in figures:
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 844ee2c..63d6302 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -27,13 +27,14 @@ RESET_HOLD, RESET_RELEASE, READ_ALL, RACE_WRITE, RELEASE_UPDATE = 5, 6, 7, 8, 9
 MARKER_GAP = 0xFFFF
 WRITE_MARGIN = 32                           # beam samples between a write and the block end
 PROCESSING_FIELDS = ('forget_shift', 'input_shift', 'pilot_mask', 'kp_shift', 'ki_shift',
-                     'corr_threshold')
+                     'corr_threshold', 'round_enable')
 
 # Ring operations and sticky events in beam samples received by the testbench
 OP_BEAMS = 14                               # longest ring operation, at one beam per 36 cycles
 SATURATION_BEFORE = 6                       # a term update runs from issue to the weight update
 SATURATION_AFTER = 3
 FILL_LEAD = 8                               # a half starts filling before the other's last beam
+ROUND_LEAD = 8                              # a block's first read before its first beam, no backpressure
 
 # An update sampled on these ring_clk edges after rst_n rises meets the release's capture in
 # flight and is ignored
@@ -103,7 +104,7 @@ def step_triggers(result, starts):
 
 def status_word(result, sticky_bits):
     lock = result.phases[-1][1] if result.phases else 0
-    return (result.blocks % 256) << 8 | lock << 2 | sticky_bits
+    return (result.blocks % 256) << 8 | int(result.round_active) << 3 | lock << 2 | sticky_bits
 
 
 def hex_file(words, digits):
@@ -136,7 +137,8 @@ def run_with_events(snapshots, configs):
         beams.extend(block_beams)
         phases.extend(block_phases)
     saturations = [n for n, entry in enumerate(processor.trace) if entry[3].saturated]
-    result = RunResult(beams, phases, len(blocks), dup_seen, processor.sat_seen, used)
+    result = RunResult(beams, phases, len(blocks), dup_seen, processor.sat_seen, used,
+                       processor.round_active)
     return result, saturations, starts, doubled_fills(snapshots)
 
 
@@ -210,6 +212,9 @@ class Case:
     because the first read of the next block has already happened (this needs
     the next half to be full, so such writes are used with saturated input only).
 
+    Reads may follow a main reset at once. They find the shadow, clear sticky
+    bits and round_active low, because no block has started since the reset.
+
     A main reset may also be held low across ring operations. Held before any
     traffic, it leaves the configuration to the writes at 0. Held after the
     traffic, it ends the run and clears the status. A case with several holds
@@ -224,6 +229,7 @@ class Case:
         self.configs = {0: CONFIG_DEFAULT}
         self.segments = [[]]
         self.notes = []
+        self.reset_index = None
         self.race_block = None
         self.released_at = None
         self.repeated = []
@@ -295,6 +301,7 @@ class Case:
     def main_reset(self, after):
         self.ops.append((after, MAIN_RESET, None))
         self.reset_at = after
+        self.reset_index = len(self.ops) - 1
         self.before_configs = self.configs
         self.configs = {0: self.shadow}
         self.segments.append([])
@@ -307,14 +314,19 @@ class Case:
             self.before = None
             self.result, *events = run_with_events(self.segments[0], self.configs)
             self.starts = events[1]
+            self.read_configs = self.result.configs
         else:
-            assert self.ops[-1][1] == MAIN_RESET, 'no operation may follow a main reset'
+            assert all(op == (self.reset_at, READ, op[2]) for op in self.ops[self.reset_index + 1:]), \
+                'only reads may follow a main reset, at once'
             self.before, *events = run_with_events(self.segments[0], self.before_configs)
             self.result, _, self.starts, _ = run_with_events(self.segments[1], self.configs)
+            self.read_configs = self.before.configs
             assert self.reset_at < len(self.before.beams)
             assert len(self.segments[0]) <= 2 * SLOTS + 2, 'the source must finish before the reset'
         for after, _, _ in self.ops:
             assert after <= len((self.before or self.result).beams), (self.name, after)
+        self.read_starts = events[1]
+        self.round_off = self.run_round_off(events) if self.rounds() else None
         if self.race_block is not None:
             self.run_early()
         sticky = Sticky(self.name, *events)
@@ -329,6 +341,46 @@ class Case:
             self.final_status = 0
         return self
 
+    def rounds(self):
+        return any(kind == WRITE and cfg.round_enable for _, kind, cfg in self.ops)
+
+    def run_round_off(self, events):
+        """Outputs of the same run with ring bit 45 held clear, as (before, result).
+
+        The sticky bits that the reads expect are shared by both runs, so their
+        events must not move.
+        """
+        def cleared(configs):
+            return {block: replace(cfg, round_enable=0) for block, cfg in configs.items()}
+
+        if self.before is None:
+            result, *off_events = run_with_events(self.segments[0], cleared(self.configs))
+            before = None
+        else:
+            before, *off_events = run_with_events(self.segments[0], cleared(self.before_configs))
+            result = run_with_events(self.segments[1], cleared(self.configs))[0]
+            assert (result.sat_seen, result.dup_seen) == (self.result.sat_seen, self.result.dup_seen)
+        assert off_events == events, '%s: sticky events move with bit 45 clear' % self.name
+        return before, result
+
+    def round_active(self, after, start):
+        """round_active found by a read issued after `after` beam samples and started at `start`.
+
+        round_active changes at a block's first read, which comes up to ROUND_LEAD
+        samples ahead of the block's first sample, so no such change may fall
+        inside the read. Reads issued before traffic find it low.
+        """
+        if after == 0:
+            return 0
+        active = 0
+        for first, cfg in zip(self.read_starts, self.read_configs):
+            if first - ROUND_LEAD <= start + 1 and first >= after - 1:
+                assert cfg.round_enable == active, \
+                    '%s: round_active may change during the read at %d beams' % (self.name, after)
+            elif first < after - 1:
+                active = cfg.round_enable
+        return active
+
     def run_early(self):
         """Outputs with the racing word applied one block early. Both runs must have the
         same samples and loop steps, and must part in the raced block. A raced block that
@@ -377,8 +429,11 @@ class Case:
                 if cfg.clear_sticky:
                     sticky.apart(after, start + length + 2, 'clear')
                     cleared = start + length + 2
+            elif kind == READ and self.reset_index is not None and index > self.reset_index:
+                word = cfg.to_word()
             elif kind == READ:
-                word = cfg.to_word() | sticky.status(after - 1, start + 1, cleared) << 48
+                word = (cfg.to_word() | sticky.status(after - 1, start + 1, cleared) << 48
+                        | self.round_active(after, start) << 51)
             elif kind == READ_ALL:
                 word = cfg.to_word() | self.full_status(after, start, sticky, cleared, held) << 48
             elif kind == RELEASE_UPDATE:
@@ -426,6 +481,15 @@ class Case:
             out['beam_before.hex'] = hex_file([beam_word(b) for b in before.beams], 10)
             out['phase_before.hex'] = hex_file([phase_word(v, l) for v, l in before.phases], 9)
             out['counts_before.hex'] = hex_file([len(before.beams), len(before.phases)], 8)
+        if self.round_off is not None:
+            before, result = self.round_off
+            out['beam_round_off.hex'] = hex_file([beam_word(b) for b in result.beams], 10)
+            out['phase_round_off.hex'] = hex_file([phase_word(v, l) for v, l in result.phases], 9)
+            out['status_round_off.hex'] = hex_file([status_word(result, self.final_bits)], 6)
+            if before is not None:
+                out['beam_before_round_off.hex'] = hex_file([beam_word(b) for b in before.beams], 10)
+                out['phase_before_round_off.hex'] = hex_file(
+                    [phase_word(v, l) for v, l in before.phases], 9)
         return out
 
 
@@ -496,27 +560,32 @@ def case_backpressure():
     return case.run()
 
 
-def case_reset_main():
-    case = Case('reset_main')
-    case.write(0, Config(input_shift=2, kp_shift=3))
+def case_round_reset_main():
+    case = Case('round_reset_main')
+    case.write(0, Config(input_shift=2, kp_shift=3, round_enable=1))
     case.send(blocks_of(Scenario(13, snr_db=10.0), 2))
+    case.read(SLOTS + 60)
     case.main_reset(SLOTS + 100)
+    case.read(SLOTS + 100)
     scenario = Scenario(14, snr_db=10.0)
     case.send([Snapshot(scenario.samples(0, s), s, False) for s in (13, 14, 15)])
     case.send(blocks_of(scenario, 2, start=1))
     return case.run()
 
 
-def case_reset_ring():
-    case = Case('reset_ring')
-    held = Config(forget_shift=1, kp_shift=3, ki_shift=5, corr_threshold=24)
+def case_round_reset_ring():
+    case = Case('round_reset_ring')
+    held = Config(forget_shift=1, kp_shift=3, ki_shift=5, corr_threshold=24, round_enable=1)
     case.write(0, held)
     case.send(blocks_of(Scenario(15, snr_db=10.0), 3))
     case.ring_reset(80)
     case.read(80)
     assert case.write(SLOTS + 60, Config(forget_shift=3, pilot_mask=0x0421)) == 2
     case.read(SLOTS + 60)
-    return case.run()
+    case.read(2 * SLOTS + 60)
+    case.run()
+    assert [word >> 51 & 1 for word in case.ring_words if word >> 72 & 0xFF == READ] == [1, 1, 0]
+    return case
 
 
 def case_interferer():
@@ -706,13 +775,44 @@ def case_zero_input():
     return case
 
 
-def case_revision():
-    case = Case('revision')
+def case_round_midblock():
+    case = Case('round_midblock')
     case.write(0, Config(round_enable=1))
     case.read(0)
-    case.send(blocks_of(Scenario(81, snr_db=10.0), 1))
-    case.read(SLOTS)
-    return case.run()
+    snapshots = blocks_of(Scenario(81, snr_db=10.0), 4)[:-1]
+
+    # Blocks 4 to 8 hold sub-bands 14 and 15 alone: zero input until the diagonals of
+    # rows 1 to 7 rest at the rounded floor of 7, where the exponent is 2, then small input
+    rng = random.Random(82)
+    zero = ((0, 0),) * 8
+    for level in (0, 0, 0, 0, 2):
+        for _ in range(FRAMES):
+            for subband in (14, 15):
+                if level:
+                    snapshots.append(lane_snapshot(rng, level, subband, subband == 14))
+                else:
+                    snapshots.append(Snapshot(zero, subband, subband == 14))
+    snapshots.append(Snapshot(zero, 14, True))
+    case.send(snapshots)
+
+    # round_active read in each state: pending, on, pending off, off, pending on, on
+    case.read(60)
+    assert case.write(100, Config()) == 1
+    case.read(100)
+    case.read(SLOTS + 60)
+    assert case.write(SLOTS + 100, Config(forget_shift=1, round_enable=1)) == 2
+    case.read(SLOTS + 100)
+    case.read(2 * SLOTS + 60)
+
+    # Rounding at every k
+    assert case.write(2 * SLOTS + 100, Config(forget_shift=3, round_enable=1)) == 3
+    assert case.write(3 * SLOTS + 100, Config(forget_shift=0, round_enable=1)) == 4
+    case.run()
+    reads = [(word >> 45 & 1, word >> 51 & 1) for word in case.ring_words
+             if word >> 72 & 0xFF == READ]
+    assert reads == [(1, 0), (1, 1), (0, 1), (0, 0), (1, 0), (1, 1)], reads
+    assert case.result.blocks == 9
+    return case
 
 
 LANE_TURNS = (1, 1, 1j, -1, -1j, 1, 1j, -1)   # antenna m carries the symbol times LANE_TURNS[m]
@@ -733,7 +833,7 @@ def lane_snapshot(rng, level, subband, frame_start=True):
 
 def case_saturation():
     case = Case('saturation')
-    held = Config(forget_shift=3, input_shift=3, pilot_mask=0x0001)
+    held = Config(forget_shift=3, input_shift=3, pilot_mask=0x0001, round_enable=1)
     case.write(0, held)
     rng = random.Random(91)
     levels = [2] + [2000] * 5 + [2] * 4                # peak input of each block in LSB
@@ -749,9 +849,9 @@ def case_saturation():
     snapshots.append(lane_snapshot(rng, 2, 14))
     case.send(snapshots)
 
-    # Both sticky bits set in block 6, then cleared by a write that also sets every spare bit
+    # Both sticky bits set in block 6, then cleared by a write that also sets every reserved bit
     case.read(6 * 2 * FRAMES + 8)
-    spare = replace(held, reserved_44_35=0x3FF, round_enable=1, clear_sticky=1, reserved_47=1)
+    spare = replace(held, reserved_44_35=0x3FF, clear_sticky=1, reserved_47=1)
     assert case.write(6 * 2 * FRAMES + 10, spare) is None
     case.read(6 * 2 * FRAMES + 12)
     case.run()
@@ -761,11 +861,11 @@ def case_saturation():
     return case
 
 
-CASES = [case_workload, case_backpressure, case_reset_main, case_reset_ring, case_interferer,
-         case_phase_step, case_config_midblock, case_config_midblock_race,
+CASES = [case_workload, case_backpressure, case_round_reset_main, case_round_reset_ring,
+         case_interferer, case_phase_step, case_config_midblock, case_config_midblock_race,
          case_config_midblock_race_late, case_snapshot_faults, case_ring_handshake,
          case_ring_handshake_held_update, case_ring_handshake_held_status,
-         case_ring_handshake_update_window, case_zero_input, case_revision, case_saturation]
+         case_ring_handshake_update_window, case_zero_input, case_round_midblock, case_saturation]
 
 
 # MAIN
diff --git a/model/model.mk b/model/model.mk
index ab0d801..9e1cc15 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -10,6 +10,9 @@ vectors-check:
 
 convergence:
 	$(PYTHON) model/convergence.py
+	$(PYTHON) model/convergence.py --round-enable
+	$(PYTHON) model/convergence.py --input-shift 3
+	$(PYTHON) model/convergence.py --input-shift 3 --round-enable
 
 model-test:
 	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
diff --git a/tests/test_model.py b/tests/test_model.py
index 5222a7d..95d4867 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -74,6 +74,94 @@ def test_diagonal_floor_with_zero_input():
         assert d == min(m.D_INIT, (1 << k) - 1)
 
 
+# LATE CHANGE
+
+def test_rounded_term_update_by_hand():
+    # 1000 / 64 = 15.625: truncation takes 15, rounding 16 (bit 5 of 1000 is set)
+    assert m.term_update(1000, 3, 6) == (988, False)
+    assert m.term_update(1000, 3, 6, round_enable=True) == (987, False)
+
+    # -1000 / 64 = -15.625: truncation takes -16, rounding -16 (bit 5 of -1000 is clear)
+    assert m.term_update(-1000, 0, 6, round_enable=True) == (-984, False)
+
+    # 40 / 16 = 2.5 rounds half up to 3; 39 / 16 = 2.4375 rounds to 2
+    assert m.term_update(40, 0, 4, round_enable=True) == (37, False)
+    assert m.term_update(39, 0, 4, round_enable=True) == (37, False)
+    assert m.term_update(39, 0, 4) == (37, False)
+
+
+def test_rounding_carry_is_nand_of_enables_and_bit():
+    for k in m.FORGET_K:
+        for t in list(range(-300, 300)) + [(1 << 23) - 1, -(1 << 23)]:
+            half = t >> (k - 1) & 1
+            assert m.term_update(t, 0, k, round_enable=True)[0] == t - (t >> k) - half
+            assert m.term_update(t, 0, k, round_enable=True)[0] == t - ((t + (1 << (k - 1))) >> k)
+            assert m.term_update(t, 0, k, forget=False, round_enable=True)[0] == t
+            assert m.term_update(t, 0, k)[0] == t - (t >> k)
+
+
+def test_rounded_boundary_operation_by_hand():
+    # D = 40 at k = 4 with zero input: D' = 37 rounded, 38 truncated. C keeps the truncated
+    # lambda * D_old = 38 and divides by D': 38 * M(37) >> 6 = 38 * 56679 >> 6 = 33653.
+    rounded = m.boundary_op(40, (0, 0), m.L_ONE, 4, round_enable=True)
+    truncated = m.boundary_op(40, (0, 0), m.L_ONE, 4)
+    assert (rounded.d_new, rounded.m_new, rounded.e_new) == (37, 56679, 5)
+    assert (rounded.c, rounded.l_next) == (33653, 33653)
+    assert (truncated.d_new, truncated.m_new, truncated.e_new) == (38, 55188, 5)
+    assert (truncated.c, truncated.l_next) == (32767, 32767)
+
+
+def test_diagonal_floor_with_rounding():
+    for k in m.FORGET_K:
+        d = m.D_INIT
+        for _ in range(2000):
+            d, _ = m.term_update(d, 0, k, round_enable=True)
+        assert d == min(m.D_INIT, (1 << (k - 1)) - 1)
+
+
+def test_likelihood_weight_leaves_16_bits_at_k4():
+    # Every row of an unvisited sub-band steps from 8 to 7 in the same update under zero
+    # input, and each step takes L up by 8/7
+    state = m.initial_state()
+    zero = ((0, 0),) * 8
+    with pytest.raises(AssertionError):
+        for _ in range(100):
+            state, _ = m.update_snapshot(state, zero, lambda y: (0, 0), 4, round_enable=True)
+
+
+def stream_blocks(seed, blocks):
+    rng = random.Random(seed)
+    snapshots = []
+    for frame in range(blocks * 16 + 1):
+        for subband in range(16) if frame < blocks * 16 else [0]:
+            samples = tuple((rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(8))
+            snapshots.append(m.Snapshot(samples, subband, subband == 0))
+    return snapshots
+
+
+def test_bit_45_clear_gives_base_results():
+    snapshots = stream_blocks(4, 3)
+    configs = {0: m.Config(forget_shift=1), 2: m.Config(forget_shift=0)}
+    base = m.run_stream(snapshots, configs, rounding=False)
+    late = m.run_stream(snapshots, configs, rounding=True)
+    assert late == base and not late.round_active
+    rounded = {b: m.Config(forget_shift=c.forget_shift, round_enable=1) for b, c in configs.items()}
+    assert m.run_stream(snapshots, rounded, rounding=False).beams == base.beams
+    assert m.run_stream(snapshots, rounded, rounding=True).beams != base.beams
+
+
+def test_rounding_takes_effect_at_block_start():
+    snapshots = stream_blocks(5, 3)
+    plain = m.run_stream(snapshots, {0: m.Config()})
+    switched = m.run_stream(snapshots, {0: m.Config(), 1: m.Config(round_enable=1),
+                                        2: m.Config()})
+    assert switched.beams[:256] == plain.beams[:256]
+    assert switched.beams[256] == plain.beams[256]
+    assert switched.beams[256:512] != plain.beams[256:512]
+    assert not switched.round_active
+    assert m.run_stream(snapshots, {0: m.Config(), 2: m.Config(round_enable=1)}).round_active
+
+
 # CORDIC
 
 def test_cordic_rotate_every_angle():
