import math
from dataclasses import dataclass, field

import numpy as np

SYMBOL = 544
PREFIX = 32
BODY = 512
TONES = 256
BEATS = 32
TONES_PER_BEAT = 8
SAMPLES_PER_WORD = 32
PEAK_SPAN = 544
PHASE_TURN = 1 << 16
ONE_SAMPLE = 1 << 24

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
GAIN_CORRECTION = 2487


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


# settings as the testbench programs them

@dataclass
class Settings:
    training: list
    threshold: int
    pilot_tones_0: int
    pilot_tones_1: int
    loop_gain: int
    corr_window: int = 128

    @property
    def pilot_tones(self):
        words = (self.pilot_tones_0, self.pilot_tones_1)
        return [(words[i // 4] >> (8 * (i % 4))) & 0xFF for i in range(8)]

    @property
    def kp_shift(self):
        return self.loop_gain & 0x1F

    @property
    def ki_shift(self):
        return (self.loop_gain >> 8) & 0x1F

    def training_bits(self):
        return [(self.training[i // 32] >> (i % 32)) & 1 for i in range(self.corr_window)]


def pack_pilot_tones(tones):
    words = [0, 0]
    for i, tone in enumerate(tones):
        words[i // 4] |= (tone & 0xFF) << (8 * (i % 4))
    return words


def pack_training(bits):
    words = [0] * ((len(bits) + 31) // 32)
    for i, bit in enumerate(bits):
        words[i // 32] |= (bit & 1) << (i % 32)
    return words


# correlator and peak search

def sign_bits(samples):
    return (np.asarray(samples, dtype=np.int64) < 0).astype(np.int64)


def correlation(samples, training_bits):
    # c[p] for every stream position p; samples before the stream read as positive
    window = len(training_bits)
    signs = np.concatenate([np.zeros(window - 1, dtype=np.int64), sign_bits(samples)])
    stream = 1 - 2 * signs
    pattern = 1 - 2 * np.asarray(training_bits, dtype=np.int64)
    agreement = np.correlate(stream, pattern, mode="valid")
    return (window + agreement) // 2


def peak_search(corr, threshold, window, first_word=0):
    words = len(corr) // SAMPLES_PER_WORD
    for word in range(first_word, words):
        row = corr[SAMPLES_PER_WORD * word:SAMPLES_PER_WORD * (word + 1)]
        if np.any(row >= threshold):
            first = SAMPLES_PER_WORD * word
            span = corr[first:first + PEAK_SPAN]
            if len(span) < PEAK_SPAN:
                return None
            offset = int(np.argmax(span))
            position = first + offset
            return {
                "word": word,
                "position": position,
                "peak": int(span[offset]),
                "boundary": position - window + 1,
            }
    return None


# window cutting

def window_tag(sequence, slip):
    direction = 1 if slip < 0 else 0
    return (direction << 3) | ((1 if slip else 0) << 2) | (sequence & 3)


def next_window_start(start, slip):
    return start + SYMBOL + slip


# fft neighbour as the testbench plays it

def twiddle_tables():
    angles = [2 * math.pi * m / BODY for m in range(BODY)]
    cosine = np.array([round(8192 * math.cos(a)) for a in angles], dtype=np.int64)
    sine = np.array([round(8192 * math.sin(a)) for a in angles], dtype=np.int64)
    return cosine, sine


_fft_matrices = None


def _fft_tables():
    global _fft_matrices
    if _fft_matrices is None:
        cosine, sine = twiddle_tables()
        index = np.outer(np.arange(BODY), np.arange(TONES)) % BODY
        _fft_matrices = (cosine[index], sine[index])
    return _fft_matrices


def fft_tones(window_samples):
    x = np.asarray(window_samples, dtype=np.int64)
    assert x.shape == (BODY,)
    cosine, sine = _fft_tables()
    real = x @ cosine
    imag = -(x @ sine)
    i_tone = saturate((real + 4096) >> 13, 12)
    q_tone = saturate((imag + 4096) >> 13, 12)
    return i_tone, q_tone


def pack_tone(i_value, q_value):
    return ((int(q_value) & 0xFFF) << 12) | (int(i_value) & 0xFFF)


def unpack_tone(word):
    return wrap(word & 0xFFF, 12), wrap((word >> 12) & 0xFFF, 12)


def tone_beats(i_tone, q_tone):
    beats = []
    for b in range(BEATS):
        word = 0
        for j in range(TONES_PER_BEAT):
            k = TONES_PER_BEAT * b + j
            word |= pack_tone(i_tone[k], q_tone[k]) << (24 * j)
        beats.append(word)
    return beats


# tone hold pilot capture

def capture_pilots(beats, pilot_tones):
    pilots = []
    for tone in pilot_tones:
        word = beats[tone >> 3] >> (24 * (tone & 7))
        pilots.append(unpack_tone(word & 0xFFFFFF))
    return pilots


# cordic units

def vectoring_cordic(i_value, q_value):
    i_value = np.asarray(i_value, dtype=np.int64)
    q_value = np.asarray(q_value, dtype=np.int64)
    negative = i_value < 0
    x = np.where(negative, -i_value, i_value)
    y = np.where(negative, -q_value, q_value)
    z = np.where(negative, 32768, 0).astype(np.int64)
    for i, angle in enumerate(ANGLES):
        up = y >= 0
        x_next = np.where(up, x + (y >> i), x - (y >> i))
        y_next = np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + angle, z - angle)
        x, y = wrap(x_next, 14), wrap(y_next, 14)
    return z % PHASE_TURN


def rotation_cordic(i_value, q_value, phase):
    i_value = np.asarray(i_value, dtype=np.int64)
    q_value = np.asarray(q_value, dtype=np.int64)
    phase = np.asarray(phase, dtype=np.int64) % PHASE_TURN
    quadrant = phase >> 14

    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [i_value, -q_value, -i_value], q_value)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [q_value, i_value, -q_value], -i_value)
    x, y = wrap(x << 2, 16), wrap(y << 2, 16)
    z = phase & 0x3FFF

    for i, angle in enumerate(ANGLES):
        up = z >= 0
        x_next = np.where(up, x - (y >> i), x + (y >> i))
        y_next = np.where(up, y + (x >> i), y - (x >> i))
        z = wrap(np.where(up, z - angle, z + angle), 16)
        x, y = wrap(x_next, 16), wrap(y_next, 16)

    i_out = saturate((x * GAIN_CORRECTION + (1 << 13)) >> 14, 12)
    q_out = saturate((y * GAIN_CORRECTION + (1 << 13)) >> 14, 12)
    return i_out, q_out


# pilot estimator and drift loop

@dataclass
class EstimatorResult:
    offset: int
    load: int
    decision: int
    tau: int
    rho: int
    error: int = 0
    residuals: list = field(default_factory=list)


class PilotEstimator:
    def __init__(self):
        self.started = False
        self.reference = [0] * 8
        self.tau = 0
        self.rho = 0

    def step(self, pilots, pilot_tones, kp_shift, ki_shift, restart=False, slip=0, in_flight=False):
        theta = [int(vectoring_cordic(i, q)) for i, q in pilots]

        if restart or not self.started:
            self.started = True
            self.reference = theta
            self.tau = 0
            self.rho = 0
            return EstimatorResult(0, 1, 0, 0, 0)

        tau = self.tau
        if slip:
            tau = wrap(tau - slip * ONE_SAMPLE, 32)
        prior = wrap(tau + (1 << 16), 32) >> 17

        residuals = []
        for k, angle, reference in zip(pilot_tones, theta, self.reference):
            residuals.append(wrap(angle + k * prior - reference, 16))
        error = wrap(-sum(k * r for k, r in zip(pilot_tones, residuals)), 32)

        rho = wrap(self.rho + (error >> ki_shift), 32)
        tau = wrap(tau + rho + (error >> kp_shift), 32)
        self.rho, self.tau = rho, tau

        offset = (wrap(tau + (1 << 16), 32) >> 17) % PHASE_TURN
        decision = 0
        if not in_flight:
            if tau >= ONE_SAMPLE:
                decision = 1
            elif tau <= -ONE_SAMPLE:
                decision = -1
        return EstimatorResult(offset, 1 if slip else 0, decision, tau, rho, error, residuals)


# loop restart requests

def acting_restarts(writes, waits=(), frees=(), drops=()):
    # Cycles are write beats. waits holds the first and last cycle of each
    # stretch of a slip in flight or a pending restart after a lock, and frees
    # the first cycle in which a write no longer waits for each result.
    # drops holds the cycle in which each REACQUIRE has dropped the lock, at
    # most four cycles after its beat. It ends a stretch of waits but no wait
    # for a result.
    cut = []
    for first, last in waits:
        for drop in drops:
            if first <= drop <= last:
                last = drop - 1
        cut.append((first, last))
    waits = cut

    acting = []
    for cycle in sorted(writes):
        if acting and cycle <= acting[-1]:
            continue
        moved = True
        while moved and cycle is not None:
            moved = False
            for first, last in waits:
                if first <= cycle <= last:
                    cycle = last + 1
                    moved = True
            if acting:
                free = min((f for f in frees if f > acting[-1]), default=None)
                if free is None:
                    cycle = None
                elif cycle < free:
                    cycle = free
                    moved = True

        # with no result to come the restart waits for good, and so does every later write
        if cycle is None:
            break
        acting.append(cycle)
    return acting


# phase rule and equalizer output

def tone_phases(offset):
    return (np.arange(TONES, dtype=np.int64) * offset) % PHASE_TURN


def equalize(i_tone, q_tone, offset):
    return rotation_cordic(i_tone, q_tone, tone_phases(offset))


# symbol-level run of the chain

@dataclass
class Window:
    index: int
    start: int
    slip: int
    tag: int
    offset: int
    tau: int
    decision: int
    fft_beats: list
    eq_beats: list


def count_slip(totals, slip):
    if slip > 0:
        totals["later"] += 1
    elif slip < 0:
        totals["earlier"] += 1


def run_chain(samples, settings, slip_delay_windows=4, window_count=None, first_word=0,
              restarts=(), lost=(), reacquire=()):
    samples = np.asarray(samples, dtype=np.int64)
    training = settings.training_bits()

    # A REACQUIRE is given as (word, started). word is the stream word captured
    # at the first rising edge of clk_half after the REACQUIRE beat, so the
    # domain is in reset for words word + 2 and word + 3, and word + 4 is the
    # new word 0. The stream must hold a valid word at each of these edges.
    # started is the number of windows the old lock had started when the lock
    # dropped. It hangs on the core cycle schedule, so the caller supplies it.
    locks = []
    estimator = PilotEstimator()
    index = 0
    zero_word = 0
    search_word = first_word
    for word, started in list(reacquire) + [(None, None)]:
        zero = SAMPLES_PER_WORD * zero_word
        end = len(samples) if word is None else SAMPLES_PER_WORD * (word + 2)
        last = None if word is None else index + started

        # window starts count stream samples, a lock's boundary counts from its own word 0
        corr = correlation(samples[zero:end], training)
        lock = peak_search(corr, settings.threshold, settings.corr_window, search_word)
        part = {"word": zero_word, "corr": corr, "lock": lock, "windows": [], "later": 0, "earlier": 0}
        locks.append(part)
        if lock is None:
            assert not started
            last = index
        else:
            start = zero + lock["boundary"]

        # Every lock starts with no slip pending or in flight, so a slip of the
        # old lock that no started window took is cancelled with it.
        offset = 0
        pending = {}
        next_decision = -1
        first = index
        while (window_count is None or index < window_count) and (last is None or index < last):
            slip = pending.pop(index, 0)
            if index > first:
                start = next_window_start(start, slip)
            if start < zero:
                break

            # A started window that reads past the last word captured before
            # the reset holds stale samples in its later beats, so only its slip
            # and its sequence number are counted.
            if start + BODY > end:
                if last is None:
                    break
                count_slip(part, slip)
                index += 1
                continue

            i_tone, q_tone = fft_tones(samples[start:start + BODY])
            beats = tone_beats(i_tone, q_tone)
            pilots = capture_pilots(beats, settings.pilot_tones)

            # slip_in_flight holds from the decision until the tagged window's result is delivered
            in_flight = index <= next_decision

            # restarts holds the windows whose bank is the first taken after an
            # acting loop restart, lost those whose bank was taken but not finished.
            # A lost window keeps the previous rotation, and the reset has already
            # cleared tau, so DRIFT reads 0.
            # The first window of every lock carries the restart mark. A lost
            # lock's first symbol that completes after the loss has no mark,
            # which is left to the cycle level.
            if index in lost:
                estimator = PilotEstimator()
                result = EstimatorResult(offset, 0, 0, 0, 0)
            else:
                result = estimator.step(
                    pilots, settings.pilot_tones, settings.kp_shift, settings.ki_shift,
                    restart=(index == first or index in restarts), slip=slip, in_flight=in_flight,
                )
            offset = result.offset

            # a slip decided on the measurement of window n is taken by window
            # n + slip_delay_windows; the true distance follows from the fft latency
            # of the neighbour, so the testbench and the model must agree on it
            if result.decision:
                pending[index + slip_delay_windows] = result.decision
                next_decision = index + slip_delay_windows

            i_out, q_out = equalize(i_tone, q_tone, result.offset)
            part["windows"].append(Window(
                index, start, slip, window_tag(index, slip), result.offset, result.tau,
                result.decision, beats, tone_beats(i_out, q_out),
            ))
            count_slip(part, slip)
            index += 1

        if word is not None:
            index = max(index, last)
            zero_word = word + 4
            search_word = 0

    run = {"corr": locks[0]["corr"], "lock": locks[0]["lock"], "windows": [], "later": 0, "earlier": 0}
    for part in locks:
        run["windows"].extend(part["windows"])
        run["later"] += part["later"]
        run["earlier"] += part["earlier"]
    if reacquire:
        run["locks"] = locks
    return run


# hex files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def words_to_samples(words):
    samples = []
    for word in words:
        for j in range(SAMPLES_PER_WORD):
            samples.append(wrap((word >> (8 * j)) & 0xFF, 8))
    return np.array(samples, dtype=np.int64)


def samples_to_words(samples):
    words = []
    for n in range(0, len(samples), SAMPLES_PER_WORD):
        word = 0
        for j, value in enumerate(samples[n:n + SAMPLES_PER_WORD]):
            word |= (int(value) & 0xFF) << (8 * j)
        words.append(word)
    return words


def settings_from_params(params, corr_window=128):
    return Settings(
        training=list(params[16:22]),
        threshold=params[2],
        pilot_tones_0=params[3],
        pilot_tones_1=params[4],
        loop_gain=params[5],
        corr_window=corr_window,
    )
