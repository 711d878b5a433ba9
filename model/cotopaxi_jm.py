import math
from dataclasses import dataclass

import numpy


# INTEGER HELPERS

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def insert_zero(value, bit):
    low = value & ((1 << bit) - 1)
    return ((value >> bit) << (bit + 1)) | low


def remove_bit(value, bit):
    low = value & ((1 << bit) - 1)
    return ((value >> (bit + 1)) << bit) | low


def parity(value):
    return bin(value).count("1") & 1


def round_half_up(value):
    # The 1e-9 guard makes an exact half (Hann w[256] = 32767.5) round up despite float error.
    return math.floor(value + 0.5 + 1e-9)


# LANE FRONT END

GAP_LIMIT = 15


@dataclass
class LaneWord:
    code: int
    freq: int                            # signed
    votes: int                           # vote sum, signed
    lock: int
    tag: int
    gap: int


def vote_sum(votes):
    # bit 2i+1 early, bit 2i late
    early = sum((votes >> (2 * i + 1)) & 1 for i in range(64))
    late = sum((votes >> (2 * i)) & 1 for i in range(64))
    return early - late


def pack_lane_word(word):
    return ((word.code & 0xFF) | (word.freq & 0xFFFF) << 8 | (word.votes & 0xFF) << 24
            | word.lock << 32 | word.tag << 33 | word.gap << 34)


def unpack_lane_word(value):
    return LaneWord(code=value & 0xFF, freq=sign_extend(value >> 8, 16), votes=sign_extend(value >> 24, 8),
                    lock=(value >> 32) & 1, tag=(value >> 33) & 1, gap=(value >> 34) & 0xF)


def gap_counts(valid_cycles, lost=()):
    # gap of every written word; lost: indices of valid cycles whose word was dropped
    gaps = []
    skipped = GAP_LIMIT
    for cycle, valid in enumerate(valid_cycles):
        if not valid:
            skipped = min(GAP_LIMIT, skipped + 1)
        elif cycle in lost:
            skipped = GAP_LIMIT
        else:
            gaps.append(skipped)
            skipped = 0
    return gaps


# DESKEW AND TIE

TIMEOUT_CYCLES = 32
CM_WEIGHT = {1: 32768, 2: 16384, 3: 10923, 4: 8192}
FAULT_LOCK, FAULT_DISC, FAULT_TIMEOUT, FAULT_RESET = 0, 1, 2, 3
FAULT_CM = 16


@dataclass
class LaneState:
    enabled: bool = False
    stalled: bool = False
    member: bool = False
    locked: bool = False
    restart: bool = True
    idle: int = 0
    acc: int = 0
    frac: int = 0
    prev_code: int = 0


def tie_update(lane, word, freq_shift, vote_gain, restart):
    correction = (word.votes * vote_gain) >> 3
    if restart:
        lane.acc = 0
        lane.frac = 0
        lane.prev_code = word.code
        return sat16(correction)

    total = lane.frac + (word.gap + 1) * word.freq
    predicted = total >> freq_shift
    lane.frac = total - (predicted << freq_shift)
    delta = sign_extend(word.code - lane.prev_code - predicted, 8)
    lane.acc = sat16(lane.acc + delta)
    lane.prev_code = word.code
    return sat16(lane.acc + correction)


@dataclass
class DeskewCycle:
    samples: list                        # per lane: None or (tie, origin)
    cm: object                           # None or the common-mode sample
    faults: set                          # fault_set bit numbers
    lane_status: int


class DeskewTie:
    def __init__(self, freq_shift=8, vote_gain=0, cm_thresh=0xFFFF, strobe_episodes=True):
        # strobe_episodes=False forms common mode straight through a strobe, to show the mixing
        self.strobe_episodes = strobe_episodes
        self.freq_shift = freq_shift
        self.vote_gain = vote_gain
        self.cm_thresh = cm_thresh
        self.lanes = [LaneState() for _ in range(4)]
        self.latest = [0] * 4
        self.owed = 0                    # lanes that owe a tag to the last strobe
        self.episode = False             # strobe episode open

    def lane_cycle(self, n, word, stalled, enabled, faults):
        # returns (sample, tagged, timed_out)
        lane = self.lanes[n]
        if not enabled:
            self.lanes[n] = LaneState()
            return None, False, False
        if not lane.enabled:
            lane.enabled = True
            lane.restart = True
            lane.idle = 0

        # RESET is raised in every cycle of the handshake
        if stalled:
            faults.add(4 * n + FAULT_RESET)
            lane.stalled = True
            lane.member = False
            lane.restart = True
            lane.idle = 0
            return None, False, False
        lane.stalled = False

        # the idle count holds at 32, so a silence raises TIMEOUT once
        if word is None:
            if lane.idle < TIMEOUT_CYCLES:
                lane.idle += 1
                if lane.idle == TIMEOUT_CYCLES:
                    faults.add(4 * n + FAULT_TIMEOUT)
                    lane.member = False
                    lane.restart = True
            return None, False, lane.idle == TIMEOUT_CYCLES
        lane.idle = 0

        # LOCK is raised by the first unlocked word of a locked lane. The word's tag is lost
        # for the origin but still answers the strobe episode.
        if not word.lock:
            if lane.locked:
                faults.add(4 * n + FAULT_LOCK)
            lane.locked = False
            lane.member = False
            lane.restart = True
            return None, bool(word.tag), False
        lane.locked = True

        restart = bool(word.tag) or word.gap == GAP_LIMIT or lane.restart
        if word.gap == GAP_LIMIT:
            faults.add(4 * n + FAULT_DISC)
            lane.member = False
        elif word.tag:
            lane.member = True
        lane.restart = False
        tie = tie_update(lane, word, self.freq_shift, self.vote_gain, restart)
        self.latest[n] = tie
        return (tie, word.tag), bool(word.tag), False

    def step(self, pops, stalled=(0, 0, 0, 0), lane_en=(1, 1, 1, 1), strobe=False):
        # pops: per lane None or a LaneWord popped this core cycle; strobe: a strobe was accepted
        faults = set()
        samples = [None] * 4
        tagged = 0
        available = 0
        for n in range(4):
            sample, tag, timed_out = self.lane_cycle(n, pops[n], stalled[n], lane_en[n], faults)
            samples[n] = sample
            tagged |= tag << n
            # a lane that has already timed out is not waited for
            if lane_en[n] and not stalled[n] and not timed_out:
                available |= 1 << n

        # strobe episode: each strobe marks the available lanes as owing a tag; the episode opens
        # at the first owed tag and closes once no available lane owes one
        enabled = sum(1 << n for n in range(4) if lane_en[n])
        owed = enabled & available if strobe else self.owed & ~tagged & available
        opened = self.episode or bool(tagged & self.owed)
        self.episode = self.strobe_episodes and opened and owed != 0
        self.owed = owed

        # common mode
        cm = None
        members = [n for n in range(4) if self.lanes[n].member]
        if members and not self.episode and samples[members[0]] is not None:
            # three members near -32768 give -32769, so the mean saturates
            total = sum(self.latest[n] for n in members)
            cm = sat16((total * CM_WEIGHT[len(members)]) >> 15)
            if abs(cm) > self.cm_thresh:
                faults.add(FAULT_CM)
        return DeskewCycle(samples, cm, faults, self.lane_status(stalled))

    def lane_status(self, stalled):
        status = 0
        for n, lane in enumerate(self.lanes):
            awaiting = lane.enabled and not lane.member
            status |= (awaiting << 3 | bool(stalled[n]) << 2 | lane.locked << 1 | lane.member) << (4 * n)
        return status


# HISTOGRAM

HIST_BINS = 512
HIST_WORDS = 256
COUNTER_MAX = (1 << 32) - 1


def hist_bin(tie, offset, shift):
    # returns (bin, underflow, overflow)
    y = ((tie - offset) >> shift) + 256
    return max(0, min(HIST_BINS - 1, y)), y < 0, y >= HIST_BINS


@dataclass
class HistOp:
    bin: int
    kind: str                            # sample, read or read_clear
    underflow: bool = False
    overflow: bool = False
    tag: object = None


@dataclass
class HistSlot:
    op: HistOp
    word: int
    value: int                           # counter before the update
    stale: bool = False


class HistEngine:
    """Cycle model of E0..E3 with cleared flags, forwarding and stale marking.

    word_forwarding=False forwards by bin only and stale_marking=False drops the stale marks,
    both kept to show what each rule protects against.
    """

    def __init__(self, word_forwarding=True, stale_marking=True, offset=0, shift=0):
        self.word_forwarding = word_forwarding
        self.stale_marking = stale_marking
        self.offset = offset
        self.shift = shift
        self.memory = [(0x5A5A0000 + w) * 0x100000001 for w in range(HIST_WORDS)]
        self.flags = [False] * HIST_WORDS
        self.e0 = None
        self.e1 = None
        self.e2 = None                   # (op, read data)
        self.count = None
        self.written = None
        self.underflow = 0
        self.overflow = 0
        self.cycle = 0
        self.responses = []              # (cycle, tag, value)
        self.e2_log = []                 # (cycle, op) for the reference ordering

    def forwards(self, source, op):
        if source is None or (source.stale and self.stale_marking):
            return False
        if self.word_forwarding:
            return source.op.bin >> 1 == op.bin >> 1
        return source.op.bin == op.bin

    def stage2(self):
        op, data = self.e2
        if self.flags[op.bin >> 1]:
            data = 0
        for source in (self.count, self.written):
            if self.forwards(source, op):
                data = source.word
                break

        half = 32 * (op.bin & 1)
        value = (data >> half) & COUNTER_MAX
        if op.kind == "sample":
            updated = min(COUNTER_MAX, value + 1)
        elif op.kind == "read_clear":
            updated = 0
        else:
            updated = value
        data = (data & ~(COUNTER_MAX << half)) | (updated << half)
        return HistSlot(op, data, value)

    def step(self, tie=None, clear=False, request=None):
        # request: None or (bin, read_clear, tag); returns True when the request is accepted
        slot = None
        if self.e2:
            slot = self.stage2()
            self.e2_log.append((self.cycle, self.e2[0]))
            # under and overflow count at E2 like the bins, so a clear in this cycle takes them too
            if self.e2[0].kind == "sample":
                self.underflow = min(COUNTER_MAX, self.underflow + self.e2[0].underflow)
                self.overflow = min(COUNTER_MAX, self.overflow + self.e2[0].overflow)

        # E1 read returns the word as it was before this edge's write. A plain read op writes
        # nothing back and leaves the flag as it is.
        read = (self.e1, self.memory[self.e1.bin >> 1]) if self.e1 else None

        # E3
        if self.count:
            if self.count.op.kind != "read":
                self.memory[self.count.op.bin >> 1] = self.count.word
                if not (self.count.stale and self.stale_marking):
                    self.flags[self.count.op.bin >> 1] = False
            if self.count.op.kind != "sample":
                self.responses.append((self.cycle, self.count.op.tag, self.count.value))

        # advance
        accepted = False
        entering = self.e0
        if entering is None and request is not None:
            bin_number, read_clear, tag = request
            entering = HistOp(bin_number, "read_clear" if read_clear else "read", tag=tag)
            accepted = True
        self.written = self.count
        self.count = slot
        self.e2 = read
        self.e1 = entering
        self.e0 = None
        if tie is not None:
            bin_number, underflow, overflow = hist_bin(tie, self.offset, self.shift)
            self.e0 = HistOp(bin_number, "sample", underflow, overflow, tag=self.cycle)

        if clear:
            self.flags = [True] * HIST_WORDS
            for source in (self.count, self.written):
                if source:
                    source.stale = True
            self.underflow = 0
            self.overflow = 0
        self.cycle += 1
        return accepted

    def drain(self):
        for _ in range(5):
            self.step()

    def counter(self, bin_number):
        word = 0 if self.flags[bin_number >> 1] else self.memory[bin_number >> 1]
        return (word >> (32 * (bin_number & 1))) & COUNTER_MAX


# CAPTURE

CAPTURE_SAMPLES = 1024
DECIMATION = (1, 4, 16, 16)


def capture_samples(samples, decim, start_on_tag):
    # samples: (tie, origin) in arrival order after ARM
    step = DECIMATION[decim]
    kept = []
    position = None
    for tie, origin in samples:
        if position is None:
            if start_on_tag and not origin:
                continue
            position = 0
        if position % step == 0:
            kept.append(tie)
            if len(kept) == CAPTURE_SAMPLES:
                break
        position += 1
    return kept


# FFT TABLES

FFT_POINTS = 1024
STORE_WORDS = 256
STAGES = 10


def hann_window():
    # w[n] = round(65535 sin^2(pi n / 1024)) for n = 0..511, halves rounded up
    return [round_half_up(65535 * math.sin(math.pi * n / FFT_POINTS) ** 2) for n in range(512)]


def flat_window():
    return [65535] * 512


def window_table(coefficients):
    return [(coefficients[2 * i + 1] << 16) | coefficients[2 * i] for i in range(256)]


def window_coefficient(table, n):
    if n >= 512:
        n = FFT_POINTS - 1 - n
    return (table[n >> 1] >> (16 * (n & 1))) & 0xFFFF


def twiddle_table():
    table = []
    for e in range(256):
        angle = 2 * math.pi * e / FFT_POINTS
        cosine = round_half_up(16384 * math.cos(angle))
        sine = round_half_up(16384 * math.sin(angle))
        table.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return table


def twiddle(table, e):
    # returns (W.re, W.im) with W = W.re - j W.im
    cosine = sign_extend(table[e & 255], 16)
    sine = sign_extend(table[e & 255] >> 16, 16)
    if e < 256:
        return cosine, sine
    return -sine, cosine


# FFT ARITHMETIC

class FftOverflow(Exception):
    pass


def windowed_sample(x, w):
    return (x * w + 32768) >> 16


UNIT_TWIDDLE = (16384, 0)               # stage 9 uses W^0 = 1 without a table read


def stage_shift(largest):
    if largest <= 8192:
        return 0
    if largest <= 16384:
        return 1
    return 2


def butterfly(a, b, w, shift):
    ar, ai = a[0] >> shift, a[1] >> shift
    br, bi = b[0] >> shift, b[1] >> shift
    dr, di = ar - br, ai - bi
    x = (ar + br, ai + bi)
    y = ((dr * w[0] + di * w[1] + 8192) >> 14, (di * w[0] - dr * w[1] + 8192) >> 14)
    for value in x + y:
        if not fits(value, 16):
            raise FftOverflow(f"butterfly output {value} does not fit 16 bits")
    return x, y, max(abs(ar), abs(ai), abs(br), abs(bi))


def sample_word(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def word_sample(word):
    return sign_extend(word, 16), sign_extend(word >> 16, 16)


def capture_words_from_samples(samples):
    words = []
    for j in range(256):
        word = 0
        for k in range(4):
            word |= (samples[4 * j + k] & 0xFFFF) << (16 * k)
        words.append(word)
    return words


# FFT ADDRESSING

def stage_span(stage):
    return 1 << (9 - stage)


def word_location(pair, word):
    # (macro, address): bank = XOR of the 9 word bits, address = word[8:1]
    return 2 * pair + parity(word), word >> 1


def word_indices(stage, word):
    # sample indices (lo, hi) held by a stage-s word; stage 10 is the final layout
    if stage == STAGES:
        return 2 * word, 2 * word + 1
    span = stage_span(stage)
    low = insert_zero(word, 9 - stage)
    return low, low + span


def stage_read_words(stage, cycle):
    if stage < 9:
        q = 8 - stage
        first = insert_zero(cycle, q)
        return first, first | (1 << q)
    return bit_reverse(2 * cycle, 10) >> 1, bit_reverse(2 * cycle + 1, 10) >> 1


def stage_exponent(stage, cycle):
    if stage == 9:
        return 0
    first = stage_read_words(stage, cycle)[0]
    index = insert_zero(first, 9 - stage)
    return (index % stage_span(stage)) << stage


def stage_write_words(stage, cycle):
    if stage == 9:
        return stage_read_words(stage, cycle)
    p = 9 - stage
    index = insert_zero(stage_read_words(stage, cycle)[0], p)
    return remove_bit(index, p - 1), remove_bit(index + stage_span(stage), p - 1)


LOAD_GROUP_CAPTURE = (lambda j: j, lambda j: j + 128, lambda j: 127 - j, lambda j: 255 - j)
LOAD_GROUP_WINDOW = (lambda j: 2 * j, lambda j: 2 * j + 1, lambda j: 254 - 2 * j, lambda j: 255 - 2 * j)


def load_write_pairs(group):
    # words ordered by when their samples and window words have arrived
    base = 4 * group
    mirror = 508 - 4 * group
    return [(base + 2, base + 3), (base, base + 1), (mirror, mirror + 1), (mirror + 2, mirror + 3)]


# FFT TRANSFORM

@dataclass
class FftResult:
    store: list                          # four macros of 256 words, pair 0 holds the spectrum
    spectrum: list                       # bin k as (re, im)
    shifts: list
    exponent: int
    stage_input_peak: list               # largest |component| after the shift, per stage
    stage_output_peak: list              # largest |component| written, per stage (index 0 = load)
    magnitude: list
    peaks: list                          # eight (valid, bin, magnitude)


def store_read(store, pair, word):
    macro, address = word_location(pair, word)
    value = store[macro][address]
    return word_sample(value), word_sample(value >> 32)


def store_write(store, pair, word, low, high):
    macro, address = word_location(pair, word)
    store[macro][address] = (sample_word(high) << 32) | sample_word(low)


def fft_load(store, capture, window):
    largest = 0
    for group in range(64):
        samples = {}
        for k in range(4):
            capture_word = capture[LOAD_GROUP_CAPTURE[k](group)]
            for lane in range(4):
                n = 4 * LOAD_GROUP_CAPTURE[k](group) + lane
                x = sign_extend(capture_word >> (16 * lane), 16)
                samples[n] = windowed_sample(x, window_coefficient(window, n))
                largest = max(largest, abs(samples[n]))
        for pair in load_write_pairs(group):
            for word in pair:
                store_write(store, 0, word, (samples[word], 0), (samples[word + 512], 0))
    return largest


def fft_stage(store, stage, shift, twiddles):
    read_pair = stage % 2
    write_pair = (stage + 1) % 2
    largest_in = 0
    largest_out = 0
    for cycle in range(256):
        first, second = stage_read_words(stage, cycle)
        a1, b1 = store_read(store, read_pair, first)
        a2, b2 = store_read(store, read_pair, second)
        e = stage_exponent(stage, cycle)
        w1 = twiddle(twiddles, e) if stage < 9 else UNIT_TWIDDLE
        w2 = twiddle(twiddles, e + 256) if stage < 9 else UNIT_TWIDDLE
        x1, y1, in1 = butterfly(a1, b1, w1, shift)
        x2, y2, in2 = butterfly(a2, b2, w2, shift)
        word_x, word_y = stage_write_words(stage, cycle)
        if stage < 9:
            store_write(store, write_pair, word_x, x1, x2)
            store_write(store, write_pair, word_y, y1, y2)
        else:
            store_write(store, write_pair, word_x, x1, y1)
            store_write(store, write_pair, word_y, x2, y2)
        largest_in = max(largest_in, in1, in2)
        largest_out = max(largest_out, *(abs(v) for v in x1 + y1 + x2 + y2))
    return largest_in, largest_out


def fft_spectrum(store):
    spectrum = []
    for k in range(FFT_POINTS):
        index = bit_reverse(k, 10)
        low, high = store_read(store, 0, index >> 1)
        spectrum.append(high if index & 1 else low)
    return spectrum


def magnitudes(spectrum):
    return [re * re + im * im for re, im in spectrum[:512]]


def peak_list(magnitude, entries=8):
    tones = [(magnitude[k], k) for k in range(1, 511)
             if magnitude[k] > magnitude[k - 1] and magnitude[k] > magnitude[k + 1]]
    tones.sort(key=lambda tone: (-tone[0], tone[1]))
    peaks = [(1, k, m) for m, k in tones[:entries]]
    return peaks + [(0, 0, 0)] * (entries - len(peaks))


def fft_transform(capture, window, twiddles, shift_rule=stage_shift):
    store = [[0] * STORE_WORDS for _ in range(4)]
    largest = fft_load(store, capture, window)
    shifts = []
    input_peak = []
    output_peak = [largest]
    for stage in range(STAGES):
        shift = shift_rule(largest)
        largest_in, largest = fft_stage(store, stage, shift, twiddles)
        shifts.append(shift)
        input_peak.append(largest_in)
        output_peak.append(largest)
    spectrum = fft_spectrum(store)
    magnitude = magnitudes(spectrum)
    return FftResult(store, spectrum, shifts, sum(shifts), input_peak, output_peak,
                     magnitude, peak_list(magnitude))


# FFT BY SAMPLE INDEX

def dif_stage(samples, stage, shift, twiddles):
    # one stage on a natural-index array, the same arithmetic without the store layout
    span = stage_span(stage)
    result = list(samples)
    for i in range(FFT_POINTS):
        if i & span:
            continue
        w = twiddle(twiddles, (i % span) << stage) if stage < 9 else UNIT_TWIDDLE
        x, y, _ = butterfly(samples[i], samples[i + span], w, shift)
        result[i] = x
        result[i + span] = y
    return result


def fft_by_index(samples, twiddles, first_stage=0, shift_rule=stage_shift):
    largest = max(max(abs(re), abs(im)) for re, im in samples)
    shifts = []
    for stage in range(first_stage, STAGES):
        shift = shift_rule(largest)
        samples = dif_stage(samples, stage, shift, twiddles)
        largest = max(max(abs(re), abs(im)) for re, im in samples)
        shifts.append(shift)
    spectrum = [samples[bit_reverse(k, 10)] for k in range(FFT_POINTS)]
    return spectrum, shifts


def windowed_frame(samples, window):
    return [(windowed_sample(samples[n], window_coefficient(window, n)), 0) for n in range(FFT_POINTS)]


# FLOAT CROSS-CHECK

# Rounding in ten stages and the 14-bit twiddles leave up to about 42 output LSB (2^EXPONENT
# each) in the worst of 60 random, tone and drift frames, and about 9 LSB rms. A 16-bit output
# spans 65536 LSB, so the limits below are 2^-10 and 2^-12 of full scale.
FLOAT_MAX_ERROR = 64
FLOAT_RMS_ERROR = 16


def float_error(frame, window, result):
    # (largest, rms) distance in output LSB from numpy.fft of the same windowed samples
    windowed = [re for re, _ in windowed_frame(frame, window)]
    reference = numpy.fft.fft(numpy.array(windowed, dtype=float))
    spectrum = numpy.array([complex(re, im) for re, im in result.spectrum])
    error = numpy.abs(reference / 2.0 ** result.exponent - spectrum)
    return float(error.max()), float(numpy.sqrt(numpy.mean(error ** 2)))


# FFT ACCESS MAP

LOAD_WRITE_DELAY = 4                     # first store write of a group after its first read
STAGE_LATENCY = 8                        # model schedule only, the RTL pipeline sets its own


@dataclass(frozen=True)
class Access:
    cycle: int
    macro: str
    address: int
    write: bool
    phase: int                           # -1 load, 0..9 stage
    content: tuple = ()                  # store words: (layout stage, lo index, hi index)
    ready: int = 0                       # writes: earliest legal cycle


def butterfly_indices(stage, cycle):
    # sample index pairs (a, b) of the two butterflies, as the transform defines them
    if stage == 9:
        return [(2 * word, 2 * word + 1) for word in stage_read_words(stage, cycle)]
    span = stage_span(stage)
    first = insert_zero(stage_read_words(stage, cycle)[0], 9 - stage)
    second = first + span // 2
    return [(first, first + span), (second, second + span)]


def fft_schedule(read_words=stage_read_words, write_words=stage_write_words, stage_latency=STAGE_LATENCY):
    accesses = []

    # load
    for group in range(64):
        read_cycle = {}
        for k in range(4):
            cycle = 4 * group + k
            capture_word = LOAD_GROUP_CAPTURE[k](group)
            window_word = LOAD_GROUP_WINDOW[k](group)
            accesses.append(Access(cycle, "capture", capture_word, False, -1))
            accesses.append(Access(cycle, "window", window_word, False, -1))
            for lane in range(4):
                read_cycle[("x", 4 * capture_word + lane)] = cycle
            read_cycle[("w", 2 * window_word)] = read_cycle[("w", 2 * window_word + 1)] = cycle
        for m, pair in enumerate(load_write_pairs(group)):
            for word in pair:
                needs = [("x", word), ("x", word + 512), ("w", word), ("w", 511 - word)]
                ready = max(read_cycle[need] for need in needs) + 2
                macro, address = word_location(0, word)
                accesses.append(Access(4 * group + LOAD_WRITE_DELAY + m, f"store{macro}", address, True, -1,
                                       (0, word, word + 512), ready))

    # stages
    start = max(access.cycle for access in accesses) + 1
    for stage in range(STAGES):
        read_pair = stage % 2
        write_pair = (stage + 1) % 2
        for cycle in range(256):
            now = start + cycle
            pairs = butterfly_indices(stage, cycle)
            for word, (a, b) in zip(read_words(stage, cycle), pairs):
                macro, address = word_location(read_pair, word)
                accesses.append(Access(now, f"store{macro}", address, False, stage, (stage, a, b)))
            if stage < 9:
                accesses.append(Access(now, "twiddle", stage_exponent(stage, cycle), False, stage))
            if stage < 9:
                outputs = [(pairs[0][0], pairs[1][0]), (pairs[0][1], pairs[1][1])]
            else:
                outputs = pairs
            for word, (low, high) in zip(write_words(stage, cycle), outputs):
                macro, address = word_location(write_pair, word)
                accesses.append(Access(now + stage_latency, f"store{macro}", address, True, stage,
                                       (stage + 1, low, high), now + 2))
        start += 256 + stage_latency
    return accesses


class AccessMapError(Exception):
    pass


def check_access_map(accesses):
    # one access per macro per cycle, reads and writes together
    seen = {}
    for access in accesses:
        key = (access.cycle, access.macro)
        if key in seen:
            raise AccessMapError(f"{access.macro} accessed twice in cycle {access.cycle}")
        seen[key] = access

    # every phase writes each word of its target pair once, every stage reads each word of its source pair once
    for phase in range(-1, STAGES):
        for write in (False, True):
            if phase == -1 and not write:
                continue
            pair = (phase + 1) % 2 if write else phase % 2
            words = [(a.macro, a.address) for a in accesses
                     if a.phase == phase and a.write == write and a.macro.startswith("store")]
            expected = {(f"store{2 * pair + bank}", address) for bank in range(2) for address in range(256)}
            if len(words) != 512 or set(words) != expected:
                kind = "writes" if write else "reads"
                raise AccessMapError(f"phase {phase} {kind} do not cover pair {pair} once")

    # replay in cycle order: a read must find the word the previous phase wrote for it
    memory = {}
    last_write = {}
    for access in accesses:
        if access.write:
            last_write[access.phase] = max(access.cycle, last_write.get(access.phase, 0))
    for access in sorted(accesses, key=lambda a: (a.cycle, a.write)):
        if not access.macro.startswith("store"):
            continue
        key = (access.macro, access.address)
        if access.write:
            if access.cycle < access.ready:
                raise AccessMapError(f"write to {key} in cycle {access.cycle} before its data at {access.ready}")
            memory[key] = (access.phase, access.content)
            continue
        writer, content = memory.get(key, (None, None))
        if writer != access.phase - 1 or content != access.content:
            raise AccessMapError(f"stage {access.phase} read {key} in cycle {access.cycle}: "
                                 f"found {content} from phase {writer}, needs {access.content}")
        if access.cycle <= last_write[access.phase - 1]:
            raise AccessMapError(f"stage {access.phase} reads before phase {access.phase - 1} finished")

    # the spectrum ends in pair 0 in the final layout
    for word in range(512):
        macro, address = word_location(0, word)
        if memory[(f"store{macro}", address)] != (9, (10, 2 * word, 2 * word + 1)):
            raise AccessMapError(f"final word {word} is not in place")
    return max(access.cycle for access in accesses) + 1
