import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cotopaxi_jm as model
import gen_vectors

TWIDDLES = model.twiddle_table()
HANN = model.window_table(model.hann_window())
FLAT = model.window_table(model.flat_window())


def word(code, freq=0, votes=0, lock=1, tag=0, gap=0):
    return model.LaneWord(code & 0xFF, freq, votes, lock, tag, gap)


def transform(frame, window=FLAT, **options):
    return model.fft_transform(model.capture_words_from_samples(frame), window, TWIDDLES, **options)


def random_frame(seed, amplitude=32767):
    generator = random.Random(seed)
    return [generator.randint(-amplitude - 1, amplitude) for _ in range(model.FFT_POINTS)]


def dr7_state(stage, a, b):
    # stage input with the pair (a, b) at twiddle W^128 (e^(-j pi/4)), everything else zero
    span = model.stage_span(stage)
    state = [(0, 0)] * model.FFT_POINTS
    index = 512 + (128 >> stage)
    state[index] = a
    state[index + span] = b
    return state, index


# LANE FRONT END

class LaneFrontEndTest(unittest.TestCase):
    def test_vote_sum(self):
        all_early = sum(1 << (2 * i + 1) for i in range(64))
        all_late = sum(1 << (2 * i) for i in range(64))
        self.assertEqual(model.vote_sum(all_early), 64)
        self.assertEqual(model.vote_sum(all_late), -64)
        self.assertEqual(model.vote_sum(all_early | all_late), 0)
        self.assertEqual(model.vote_sum(0b10 | 0b1000 | 0b1_0000), 1)

    def test_word_fields(self):
        original = word(0xA5, freq=-1234, votes=-64, lock=1, tag=1, gap=15)
        packed = model.pack_lane_word(original)
        self.assertLess(packed, 1 << 38)
        self.assertEqual((packed >> 34) & 0xF, 15)
        self.assertEqual(model.unpack_lane_word(packed), original)

    def test_gap_counts(self):
        valid = [1, 0, 0, 1, 1] + [0] * 20 + [1, 1, 1]
        self.assertEqual(model.gap_counts(valid), [15, 2, 0, 15, 0, 0])
        self.assertEqual(model.gap_counts(valid, lost={4}), [15, 2, 15, 0, 0])


# DESKEW AND TIE

class TieTest(unittest.TestCase):
    def run_words(self, words, deskew=None, **options):
        deskew = deskew or model.DeskewTie(**options)
        results = [deskew.step([w, None, None, None], lane_en=(1, 0, 0, 0)) for w in words]
        return deskew, results

    def test_phase_is_reconstructed(self):
        # constant offset of 3.125/128 UI per word, gaps, and a sinusoidal wander
        shift = 6
        freq = 200
        words = []
        expected = []
        slot = 0
        for k in range(400):
            gap = 15 if k == 0 else (k * 7) % 4
            slot += gap + 1
            jitter = round(40 * math.sin(k / 9))
            phase = math.floor(slot * freq / 2 ** shift) + jitter
            words.append(word(phase, freq=freq, gap=gap, tag=int(k == 0)))
            expected.append(jitter)
        _, results = self.run_words(words, freq_shift=shift)
        ties = [r.samples[0][0] for r in results]
        origin = ties[0] - expected[0]
        for tie, jitter in zip(ties, expected):
            self.assertLessEqual(abs(tie - origin - jitter), 1)

    def test_exact_integer_motion(self):
        words = [word(5 * k + (k % 3), freq=5 << 4, gap=15 if k == 0 else 0) for k in range(50)]
        _, results = self.run_words(words, freq_shift=4)
        self.assertEqual([r.samples[0][0] for r in results], [k % 3 for k in range(50)])

    def test_negative_fraction_floors(self):
        # -1.5/128 UI per word against a still phase: the prediction floors, -2 then -1
        words = [word(0, tag=1)] + [word(0, freq=-24)] * 4
        _, results = self.run_words(words, freq_shift=4)
        self.assertEqual([r.samples[0][0] for r in results], [0, 2, 3, 5, 6])

    def test_saturation_and_correction(self):
        words = [word(0, tag=1)] + [word(127 * k) for k in range(1, 300)]
        _, results = self.run_words(words, freq_shift=0, vote_gain=15)
        self.assertEqual(results[-1].samples[0][0], 32767)
        deskew, results = self.run_words([word(9, votes=64, tag=1)], vote_gain=15)
        self.assertEqual(results[0].samples[0][0], 120)
        deskew, results = self.run_words([word(9, votes=-1, tag=1)], vote_gain=1)
        self.assertEqual(results[0].samples[0][0], -1)

    def test_wrap_is_sign_extended(self):
        words = [word(250, tag=1), word(4), word(140), word(1)]
        _, results = self.run_words(words, freq_shift=0)
        self.assertEqual([r.samples[0][0] for r in results], [0, 10, -110, 7])

    def test_tag_and_discontinuity_restart(self):
        words = [word(10, tag=1), word(20), word(40), word(90, gap=15), word(95), word(120, tag=1)]
        deskew, results = self.run_words(words, freq_shift=0)
        self.assertEqual([r.samples[0] for r in results],
                         [(0, 1), (10, 0), (30, 0), (0, 0), (5, 0), (0, 1)])
        self.assertEqual(results[3].faults, {model.FAULT_DISC})
        self.assertEqual(results[3].lane_status & 1, 0)
        self.assertEqual(results[5].lane_status & 1, 1)

    def test_lock_loss(self):
        words = [word(10, tag=1), word(20), word(30, lock=0), word(40, lock=0), word(60), word(70)]
        _, results = self.run_words(words, freq_shift=0)
        self.assertEqual([r.faults for r in results], [set(), set(), {model.FAULT_LOCK}, set(), set(), set()])
        self.assertEqual([r.samples[0] for r in results], [(0, 1), (10, 0), None, None, (0, 0), (10, 0)])
        self.assertEqual(results[4].lane_status & 0b11, 0b10)

    def test_timeout(self):
        deskew, results = self.run_words([word(10, tag=1)] + [None] * 40 + [word(30)], freq_shift=0)
        timeouts = [cycle for cycle, r in enumerate(results) if model.FAULT_TIMEOUT in r.faults]
        self.assertEqual(timeouts, [32])
        self.assertEqual(results[31].lane_status & 1, 1)
        self.assertEqual(results[32].lane_status & 1, 0)
        self.assertEqual(results[-1].samples[0], (0, 0))

    def test_handshake(self):
        deskew = model.DeskewTie(freq_shift=0)
        deskew.step([word(1, tag=1), None, None, None], lane_en=(1, 0, 0, 0))
        faults = []
        for stalled in (1, 1, 1, 0):
            result = deskew.step([None] * 4, stalled=(stalled, 0, 0, 0), lane_en=(1, 0, 0, 0))
            faults.append(result.faults)
        self.assertEqual(faults, [{model.FAULT_RESET}, {model.FAULT_RESET}, {model.FAULT_RESET}, set()])
        result = deskew.step([word(50), None, None, None], lane_en=(1, 0, 0, 0))
        self.assertEqual(result.samples[0], (0, 0))
        self.assertEqual(result.lane_status & 0b1001, 0b1000)


class CommonModeTest(unittest.TestCase):
    def test_weights(self):
        deskew = model.DeskewTie(freq_shift=0, cm_thresh=1000)
        result = deskew.step([word(0, tag=1)] * 3 + [None], lane_en=(1, 1, 1, 0))
        self.assertEqual(result.cm, 0)
        deskew.latest = [-32768, -32768, -32768, 0]
        result = deskew.step([word(0)] + [None] * 3, lane_en=(1, 1, 1, 0))
        self.assertEqual(result.cm, (0 + 2 * -32768) * 10923 >> 15)
        deskew.latest = [-32768] * 4
        result = deskew.step([None, word(0), None, None], lane_en=(1, 1, 1, 0))
        self.assertIsNone(result.cm)
        deskew.latest = [-32768] * 4
        deskew.lanes[0].acc = -32768
        result = deskew.step([word(0)] + [None] * 3, lane_en=(1, 1, 1, 0))
        self.assertEqual(result.cm, -32768)
        self.assertIn(model.FAULT_CM, result.faults)

    def test_threshold(self):
        deskew = model.DeskewTie(freq_shift=0, cm_thresh=1000)
        deskew.step([word(0, tag=1), None, None, None], lane_en=(1, 0, 0, 0))
        faults = []
        for level in (1000, 1001, -1000, -1001):
            deskew.lanes[0].acc = level
            result = deskew.step([word(0), None, None, None], lane_en=(1, 0, 0, 0))
            self.assertEqual(result.cm, level)
            faults.append(model.FAULT_CM in result.faults)
        self.assertEqual(faults, [False, True, False, True])

    def strobe_run(self, strobe_episodes):
        # four member lanes drift to a TIE near +3000, then a strobe tags each lane at a different cycle
        deskew = model.DeskewTie(freq_shift=0, strobe_episodes=strobe_episodes)
        code = [0] * 4
        generation = [0] * 4
        strobe_cycles = (0, 690)
        tag_cycle = {0: [3, 5, 8, 4], 1: [700, 706, 703, 711]}
        mixed = 0
        formed = 0
        for cycle in range(760):
            pops = [None] * 4
            for lane in range(4):
                strobe = next((s for s, cycles in tag_cycle.items() if cycles[lane] == cycle), None)
                if strobe is not None or (cycle + lane) % 4 != 3:
                    code[lane] = (code[lane] + 5) & 0xFF
                    pops[lane] = word(code[lane], tag=int(strobe is not None))
                    if strobe is not None:
                        generation[lane] = strobe
            result = deskew.step(pops, strobe=cycle in strobe_cycles)
            if result.cm is not None:
                formed += 1
                mixed += len(set(generation)) > 1
        return formed, mixed

    def test_episode_stops_mixing(self):
        formed, mixed = self.strobe_run(True)
        self.assertGreater(formed, 500)
        self.assertEqual(mixed, 0)

    def test_without_episode_mixes(self):
        formed, mixed = self.strobe_run(False)
        self.assertGreater(mixed, 0)

    def test_episode_not_reopened_by_late_tag(self):
        # two lanes restart after a silence: each popped tag answers the strobe once, so the
        # second lane's tag must not open an episode that waits for the first lane again
        deskew = model.DeskewTie(freq_shift=0)
        for cycle in range(40):
            deskew.step([None] * 4, lane_en=(1, 1, 0, 0))
        deskew.step([None] * 4, lane_en=(1, 1, 0, 0), strobe=True)
        deskew.step([word(0, tag=1), None, None, None], lane_en=(1, 1, 0, 0))
        deskew.step([word(1), word(0, tag=1), None, None], lane_en=(1, 1, 0, 0))
        formed = [deskew.step([word(2 + cycle), word(1 + cycle), None, None], lane_en=(1, 1, 0, 0)).cm
                  for cycle in range(8)]
        self.assertTrue(all(cm is not None for cm in formed))

    def test_episode_ends_on_timeout(self):
        deskew = model.DeskewTie(freq_shift=0)
        deskew.step([None] * 4, lane_en=(1, 1, 0, 0), strobe=True)
        deskew.step([word(0, tag=1)] * 2 + [None] * 2, lane_en=(1, 1, 0, 0))
        deskew.step([None] * 4, lane_en=(1, 1, 0, 0), strobe=True)
        deskew.step([word(5, tag=1), None, None, None], lane_en=(1, 1, 0, 0))
        formed = []
        for cycle in range(40):
            formed.append(deskew.step([word(10 + cycle), None, None, None], lane_en=(1, 1, 0, 0)).cm)
        self.assertTrue(all(cm is None for cm in formed[:29]))
        self.assertIsNotNone(formed[29])


# HISTOGRAM

def run_engine(engine, samples, clears=(), requests=()):
    # samples: {cycle: tie}; requests: {cycle: (bin, read_clear)}; returns the acceptance cycles
    pending = []
    accepted = {}
    end = max([0, *samples, *clears, *requests]) + 1
    cycle = 0
    while cycle < end or pending:
        if cycle in requests:
            pending.append((*requests[cycle], cycle))
        request = pending[0] if pending else None
        if engine.step(samples.get(cycle), cycle in clears, request):
            accepted[pending.pop(0)[2]] = cycle
        cycle += 1
    engine.drain()
    return accepted


def reference_counts(engine, clears):
    # every operation applied atomically at its E2 cycle, a clear after the E2 of its own cycle
    counts = [0] * model.HIST_BINS
    responses = {}
    for cycle, op in engine.e2_log:
        if op.kind == "sample":
            counts[op.bin] = min(model.COUNTER_MAX, counts[op.bin] + 1)
        else:
            responses[op.tag] = counts[op.bin]
            if op.kind == "read_clear":
                counts[op.bin] = 0
        if cycle in clears:
            counts = [0] * model.HIST_BINS
    return counts, responses


class HistogramTest(unittest.TestCase):
    def test_bin(self):
        self.assertEqual(model.hist_bin(0, 0, 0), (256, False, False))
        self.assertEqual(model.hist_bin(-257, 0, 0), (0, True, False))
        self.assertEqual(model.hist_bin(-256, 0, 0), (0, False, False))
        self.assertEqual(model.hist_bin(255, 0, 0), (511, False, False))
        self.assertEqual(model.hist_bin(256, 0, 0), (511, False, True))
        self.assertEqual(model.hist_bin(-32768, 32767, 7), (0, True, False))
        self.assertEqual(model.hist_bin(-32768, 32767, 0), (0, True, False))
        self.assertEqual(model.hist_bin(1000, 1003, 2), (255, False, False))
        self.assertEqual(model.hist_bin(32767, -32768, 7), (511, False, True))

    def test_four_cycle_write(self):
        engine = model.HistEngine()
        run_engine(engine, {}, clears={0})
        before = list(engine.memory)
        engine.step(tie=5)
        for _ in range(4):
            self.assertEqual(engine.memory, before)
            engine.step()
        self.assertEqual(engine.counter(261), 1)

    def test_neighbour_bins_after_clear(self):
        # DR-13: bins 2k and 2k+1 back to back right after a clear
        samples = {cycle: 10 - 256 + (cycle % 2) for cycle in range(1, 21)}
        engine = model.HistEngine()
        run_engine(engine, samples, clears={0})
        self.assertEqual((engine.counter(10), engine.counter(11)), (10, 10))

    def test_bin_forwarding_loses_counts(self):
        samples = {cycle: 10 - 256 + (cycle % 2) for cycle in range(1, 21)}
        engine = model.HistEngine(word_forwarding=False)
        run_engine(engine, samples, clears={0})
        self.assertLess(engine.counter(10) + engine.counter(11), 20)

    def test_clear_during_burst(self):
        # DR-14: samples entering at cycles 8..19 reach E2 after the clear at cycle 10
        samples = {cycle: 44 for cycle in range(20)}
        engine = model.HistEngine()
        run_engine(engine, samples, clears={10})
        self.assertEqual(engine.counter(300), 12)
        counts, _ = reference_counts(engine, {10})
        self.assertEqual(counts[300], 12)

    def test_clear_without_stale_marks_resurrects(self):
        samples = {cycle: 44 for cycle in range(20)}
        engine = model.HistEngine(stale_marking=False)
        run_engine(engine, samples, clears={10})
        self.assertGreater(engine.counter(300), 12)
        # a sample at E2 in the clear cycle is lost, and its stale write must leave the flag set
        for stale_marking, cleared in ((True, True), (False, False)):
            engine = model.HistEngine(stale_marking=stale_marking)
            run_engine(engine, {0: 44}, clears={3})
            self.assertEqual(engine.counter(300) == 0, cleared)

    def test_read_clear_is_atomic(self):
        samples = {cycle: 44 for cycle in range(40) if cycle % 5}
        engine = model.HistEngine()
        run_engine(engine, samples, clears={0}, requests={12: (300, True)})
        _, tag, value = engine.responses[0]
        self.assertEqual(value + engine.counter(300), len(samples))
        self.assertGreater(value, 0)
        self.assertGreater(engine.counter(300), 0)

    def test_requests_wait_for_gaps(self):
        samples = {cycle: 0 for cycle in range(1, 30)}
        engine = model.HistEngine()
        accepted = run_engine(engine, samples, clears={0}, requests={5: (256, False)})
        self.assertEqual(accepted[5], 31)
        self.assertEqual(engine.responses[0][2], 29)

    def test_saturation(self):
        engine = model.HistEngine()
        run_engine(engine, {}, clears={0})
        engine.memory[128] = model.COUNTER_MAX - 1
        engine.flags[128] = False
        run_engine(engine, {cycle: 0 for cycle in range(4)})
        self.assertEqual(engine.counter(256), model.COUNTER_MAX)
        self.assertEqual(engine.counter(257), 0)

    def stress(self, seed, **options):
        generator = random.Random(seed)
        engine = model.HistEngine(offset=-3, shift=1, **options)
        samples = {}
        for cycle in range(1, 3000):
            if generator.random() < 0.8:
                samples[cycle] = generator.choice([0, 1, 2, 3, -600, 600, generator.randint(-700, 700)])
        clears = {0} | {generator.randrange(1, 3000) for _ in range(6)}
        requests = {generator.randrange(1, 3000): (generator.randrange(254, 262), generator.random() < 0.5)
                    for _ in range(60)}
        run_engine(engine, samples, clears, requests)
        counts, responses = reference_counts(engine, clears)
        last_clear = max(clears)
        under = sum(1 for cycle, op in engine.e2_log if cycle > last_clear and op.underflow)
        return engine, counts, responses, under

    def test_random_traffic_matches_reference(self):
        for seed in range(4):
            engine, counts, responses, under = self.stress(seed)
            self.assertEqual([engine.counter(b) for b in range(model.HIST_BINS)], counts)
            self.assertEqual({tag: value for _, tag, value in engine.responses}, responses)
            self.assertEqual(engine.underflow, under)

    def test_random_traffic_catches_broken_rules(self):
        for options in ({"word_forwarding": False}, {"stale_marking": False}):
            engine, counts, responses, _ = self.stress(0, **options)
            self.assertNotEqual([engine.counter(b) for b in range(model.HIST_BINS)], counts)


# CAPTURE

class CaptureTest(unittest.TestCase):
    def test_decimation_and_tag_start(self):
        samples = [(n, int(n == 37)) for n in range(40000)]
        self.assertEqual(model.capture_samples(samples, 0, False)[:3], [0, 1, 2])
        kept = model.capture_samples(samples, 1, True)
        self.assertEqual(kept[:3], [37, 41, 45])
        self.assertEqual(len(kept), model.CAPTURE_SAMPLES)
        self.assertEqual(model.capture_samples(samples, 3, True), model.capture_samples(samples, 2, True))
        self.assertEqual(model.capture_samples(samples[:100], 2, True), [37, 53, 69, 85])

    def test_packing(self):
        words = model.capture_words_from_samples(list(range(-512, 512)))
        self.assertEqual(words[0], 0xFE03_FE02_FE01_FE00)
        self.assertEqual(words[255] & 0xFFFF, 508)


# FFT

class FftTablesTest(unittest.TestCase):
    def test_window(self):
        hann = model.hann_window()
        self.assertEqual((hann[0], hann[256], hann[511]), (0, 32768, 65534))
        for n in range(512):
            exact = 65535 * math.sin(math.pi * n / 1024) ** 2
            if n != 256:
                self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6)
        self.assertEqual(model.window_coefficient(HANN, 1023), 0)
        self.assertEqual(model.window_coefficient(HANN, 600), hann[423])

    def test_twiddle(self):
        self.assertEqual(model.twiddle(TWIDDLES, 0), (16384, 0))
        self.assertEqual(model.twiddle(TWIDDLES, 128), (11585, 11585))
        self.assertEqual(model.twiddle(TWIDDLES, 256), (0, 16384))
        for e in range(512):
            re, im = model.twiddle(TWIDDLES, e)
            expected = 16384 * complex(math.cos(2 * math.pi * e / 1024), -math.sin(2 * math.pi * e / 1024))
            self.assertLessEqual(abs(complex(re, -im) - expected), 0.71)


class FftTransformTest(unittest.TestCase):
    def test_window_rounding(self):
        self.assertEqual(model.windowed_sample(1, 32768), 1)
        self.assertEqual(model.windowed_sample(-1, 32768), 0)
        self.assertEqual(model.windowed_sample(-32768, 65535), -32767)
        self.assertEqual(model.windowed_sample(32767, 65535), 32767)

    def test_layout_matches_index_form(self):
        for seed, window in ((1, HANN), (2, FLAT), (3, HANN)):
            frame = random_frame(seed, 32767 >> seed)
            result = transform(frame, window)
            spectrum, shifts = model.fft_by_index(model.windowed_frame(frame, window), TWIDDLES)
            self.assertEqual(result.spectrum, spectrum)
            self.assertEqual(result.shifts, shifts)

    def test_float_cross_check(self):
        frames = [(random_frame(seed, amplitude), window)
                  for seed, amplitude, window in ((4, 32767, FLAT), (5, 300, HANN), (6, 3000, FLAT))]
        frames += [(build(), FLAT if window else HANN) for _, build, window in gen_vectors.CASES]
        for frame, window in frames:
            largest, rms = model.float_error(frame, window, transform(frame, window))
            self.assertLessEqual(largest, model.FLOAT_MAX_ERROR)
            self.assertLessEqual(rms, model.FLOAT_RMS_ERROR)

    def test_float_cross_check_rejects_conjugate_twiddles(self):
        frame = gen_vectors.tones_frame()
        conjugate = [word ^ 0xFFFF0000 for word in TWIDDLES]
        result = model.fft_transform(model.capture_words_from_samples(frame), HANN, conjugate)
        self.assertGreater(model.float_error(frame, HANN, result)[0], model.FLOAT_MAX_ERROR)

    def test_known_tone(self):
        frame = [round(8000 * math.cos(2 * math.pi * 37 * n / 1024)) for n in range(1024)]
        result = transform(frame)
        self.assertEqual(result.peaks[0][:2], (1, 37))
        re, im = result.spectrum[37]
        self.assertAlmostEqual(math.hypot(re, im) * 2 ** result.exponent / (8000 * 512), 1, delta=0.01)

    def test_peak_rule(self):
        magnitude = [0] * 512
        for k, m in ((0, 99), (5, 7), (9, 7), (20, 3), (21, 3), (511, 99), (300, 50), (302, 50), (301, 1)):
            magnitude[k] = m
        peaks = model.peak_list(magnitude)
        self.assertEqual(peaks[:4], [(1, 300, 50), (1, 302, 50), (1, 5, 7), (1, 9, 7)])
        self.assertEqual(peaks[4:], [(0, 0, 0)] * 4)
        many = model.peak_list([k % 2 * (600 - k) for k in range(512)])
        self.assertEqual([k for _, k, _ in many], [1, 3, 5, 7, 9, 11, 13, 15])


class FftAccessMapTest(unittest.TestCase):
    def test_schedule_is_conflict_free(self):
        cycles = model.check_access_map(model.fft_schedule())
        self.assertLessEqual(cycles, 2999)

    def test_bank_conflict_is_caught(self):
        def same_bank(stage, cycle):
            first, second = model.stage_read_words(stage, cycle)
            return (first, first ^ 3) if stage == 4 else (first, second)
        with self.assertRaisesRegex(model.AccessMapError, "twice"):
            model.check_access_map(model.fft_schedule(read_words=same_bank))

    def test_misplaced_word_is_caught(self):
        def swapped(stage, cycle):
            x, y = model.stage_write_words(stage, cycle)
            return (y, x) if stage == 6 else (x, y)
        with self.assertRaisesRegex(model.AccessMapError, "stage 7 read"):
            model.check_access_map(model.fft_schedule(write_words=swapped))

    def test_early_write_and_overlap_are_caught(self):
        with self.assertRaisesRegex(model.AccessMapError, "before its data"):
            model.check_access_map(model.fft_schedule(stage_latency=1))
        early = [model.Access(a.cycle - 9, a.macro, a.address, a.write, a.phase, a.content, a.ready - 9)
                 if a.phase == 5 and not a.write else a for a in model.fft_schedule()]
        with self.assertRaises(model.AccessMapError):
            model.check_access_map(early)


class BlockFloatingPointTest(unittest.TestCase):
    def run_from(self, state, stage, shift_rule=model.stage_shift):
        return model.fft_by_index(state, TWIDDLES, first_stage=stage, shift_rule=shift_rule)

    def test_dr7_pair_in_stages_1_to_7(self):
        for stage in range(1, 8):
            for a, b in (((16000, -16000), (-16000, 16000)), ((16384, -16384), (-16384, 16384)),
                         ((32767, -32767), (-32767, 32767)), ((-32768, 32767), (32767, -32768))):
                state, index = dr7_state(stage, a, b)
                single = model.dif_stage(state, stage, model.stage_shift(max(map(abs, a + b))), TWIDDLES)
                y = single[index + model.stage_span(stage)]
                self.assertGreater(abs(y[1]), 16384)
                self.assertLessEqual(abs(y[0]), 2)
                _, shifts = self.run_from(state, stage)
                self.assertEqual(shifts[1], 2)

    def test_one_bit_shift_overflows(self):
        def one_bit(largest):
            return 0 if largest <= 16384 else 1
        state, _ = dr7_state(3, (16000, -16000), (-16000, 16000))
        with self.assertRaises(model.FftOverflow):
            self.run_from(state, 3, one_bit)

    def test_stage_inputs_stay_within_guard_bits(self):
        frames = [(build(), FLAT if window else HANN) for _, build, window in gen_vectors.CASES]
        frames += [([-32768] * 1024, FLAT), ([32767, -32768] * 512, HANN), (random_frame(7), FLAT)]
        for frame, window in frames:
            result = transform(frame, window)
            self.assertTrue(all(peak <= 8192 for peak in result.stage_input_peak))

    def test_peak_stage_frame(self):
        result = transform(gen_vectors.peak_stage_frame())
        for stage in gen_vectors.PEAK_STAGES:
            self.assertGreater(result.stage_output_peak[stage + 1], 16384)
            self.assertEqual(result.shifts[stage + 1], 2)
            self.assertGreater(result.stage_output_peak[stage + 1], 2 * result.stage_input_peak[stage])


class FftVectorFilesTest(unittest.TestCase):
    def read(self, name):
        lines = (gen_vectors.CASES_DIR / name).read_text().splitlines()
        self.assertEqual(lines[0], gen_vectors.BANNER)
        return [int(line, 16) for line in lines[1:]]

    def test_files_match_model(self):
        self.assertEqual(self.read("fft_window_hann.hex"), HANN)
        self.assertEqual(self.read("fft_window_flat.hex"), FLAT)
        self.assertEqual(self.read("fft_twiddle.hex"), TWIDDLES)
        for name, build, window in gen_vectors.CASES:
            frame = [model.sign_extend(v, 16) for v in self.read(f"fft_{name}_in.hex")]
            self.assertEqual(frame, build())
            meta = self.read(f"fft_{name}_meta.hex")
            result = transform(frame, FLAT if window else HANN)
            self.assertEqual(meta[:2], [window, result.exponent])
            self.assertEqual(meta[2::2], [valid << 31 | k for valid, k, _ in result.peaks])
            self.assertEqual(meta[3::2], [m for _, _, m in result.peaks])
            self.assertEqual(self.read(f"fft_{name}_out.hex"), [model.sample_word(s) for s in result.spectrum])


if __name__ == "__main__":
    unittest.main()
