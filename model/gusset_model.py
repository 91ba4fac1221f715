"""Bit-accurate reference model of Gusset-LLR at its pins."""

from collections import deque
from dataclasses import dataclass

LANES = 12
LOOP_DELAY = 8
MIN_DESC_AGE = 8
GUARD_CYCLES = 80
QUEUE_DEPTH = 4
BUFFER_WORDS = 256
GRANT_LIMIT = 15
LATENCY_LIMIT = 128
COUNT_MAX = 65535
SEED_VALID = 1 << 63

# Ring register addresses
ADDR_ID = 0x00
ADDR_PREAMBLE = 0x01
ADDR_CW_LEN = 0x02
ADDR_TRAIN = 0x03
ADDR_REF_LEVEL = 0x04
ADDR_PRBS_SEED = 0x05
ADDR_LLR_GAIN = 0x06
ADDR_DESC_WINDOW = 0x07
ADDR_STATUS = 0x20
ADDR_DESC_STALE = 0x21
ADDR_DESC_LATE = 0x22
ADDR_NO_DESC = 0x23
ADDR_RX_IGNORED = 0x24
ADDR_QUEUE_FULL = 0x25
ADDR_OVERFLOW = 0x26
ADDR_BURSTS = 0x27

COUNTER_ADDRESSES = {
    "desc_stale": ADDR_DESC_STALE,
    "desc_late": ADDR_DESC_LATE,
    "no_desc": ADDR_NO_DESC,
    "rx_ignored": ADDR_RX_IGNORED,
    "queue_full": ADDR_QUEUE_FULL,
    "overflow": ADDR_OVERFLOW,
    "bursts": ADDR_BURSTS,
}

STATUS_CORE_READY = 1 << 1

INFINITY = float("inf")


# Integer helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat6(value):
    return saturate(value, 6)


def sat9(value):
    return saturate(value, 9)


def sat17(value):
    return saturate(value, 17)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def sign(value):
    return 1 if value >= 0 else -1


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Preamble reference

def prbs_bits(seed, count):
    state = seed & 0x7F
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & 0x7F
    return bits


# Configuration

@dataclass
class Config:
    preamble: int = 64
    cw_len: int = 1440
    train: int = 0x0342
    ref_level: int = 128
    prbs_seed: int = 0x7F
    llr_gain: int = 32
    desc_window: int = 4096

    FIELDS = (
        (ADDR_PREAMBLE, "preamble", 0x03FF),
        (ADDR_CW_LEN, "cw_len", 0x0FFF),
        (ADDR_TRAIN, "train", 0x0377),
        (ADDR_REF_LEVEL, "ref_level", 0x00FF),
        (ADDR_PRBS_SEED, "prbs_seed", 0x007F),
        (ADDR_LLR_GAIN, "llr_gain", 0x00FF),
        (ADDR_DESC_WINDOW, "desc_window", 0xFFFF),
    )

    @property
    def mu(self):
        return self.train & 7

    @property
    def mu_dc(self):
        return (self.train >> 4) & 7

    @property
    def adapt(self):
        return bool((self.train >> 8) & 1)

    @property
    def write_back(self):
        return bool((self.train >> 9) & 1)

    def registers(self):
        return [(address, getattr(self, name) & mask) for address, name, mask in self.FIELDS]

    def write(self, address, value):
        for field_address, name, mask in self.FIELDS:
            if field_address == address:
                setattr(self, name, value & mask)
                return
        raise ValueError(f"0x{address:02x} is not a configuration register")

    def check(self):
        for _, name, mask in self.FIELDS:
            value = getattr(self, name)
            if value != value & mask:
                raise ValueError(f"{name} = {value} does not fit its field")
        if not 16 <= self.preamble <= 1023:
            raise ValueError(f"PREAMBLE {self.preamble} is outside 16 to 1023")
        if not 1 <= self.cw_len <= 4095:
            raise ValueError(f"CW_LEN {self.cw_len} is outside 1 to 4095")


# Coefficient seeds

def default_taps(taps):
    centre = (taps - 1) // 2
    return [64 if k == centre else 0 for k in range(taps)]


def pack_seed(tap_values, valid=True):
    word = SEED_VALID if valid else 0
    for k, tap in enumerate(tap_values):
        word |= to_unsigned(tap, 9) << (9 * k)
    return word


def unpack_seed(word, taps):
    return [to_signed(word >> (9 * k), 9) for k in range(taps)]


class SeedStore:
    """Words that are known. An ONU missing here was invalidated by the post-reset clear."""

    def __init__(self, taps, words=None):
        self.taps = taps
        self.words = dict(words or {})

    def write(self, onu, word):
        self.words[onu & 0xFF] = word & ((1 << 64) - 1)

    def seed_taps(self, onu):
        word = self.words.get(onu)
        if word is None or not word & SEED_VALID:
            return default_taps(self.taps)
        return unpack_seed(word, self.taps)


# Equalizer and trainer

@dataclass
class Training:
    equalized: list
    reference: list
    final_taps: list


def equalize_burst(samples, t0, cycles, config, seed_taps):
    """Equalize `cycles` cycles from t0 and return the symbols, reference bits and final taps.

    `samples` is the whole stimulus, 12 samples per cycle. The update loop runs
    on to cycle P - 1 + D even when the payload is shorter, so the final taps
    are complete.
    """
    taps = len(seed_taps)
    centre = (taps - 1) // 2
    preamble = config.preamble
    if cycles < preamble:
        raise ValueError("a burst is equalized at least through its preamble")
    reference = prbs_bits(config.prbs_seed, LANES * preamble)
    amplitude = config.ref_level

    def sample(n):
        if not 0 <= n < len(samples):
            raise IndexError(f"symbol {n} needs a sample outside the stimulus")
        return samples[n]

    accumulators = [tap * 256 for tap in seed_taps]
    dc_accumulator = 0
    updates = {}
    equalized = []
    last_cycle = max(cycles, preamble + LOOP_DELAY)
    base = LANES * t0

    for j in range(last_cycle):
        if j >= 1 and config.adapt and 0 <= j - LOOP_DELAY <= preamble - 1:
            tap_steps, dc_step = updates.pop(j - LOOP_DELAY)
            accumulators = [sat17(a + d) for a, d in zip(accumulators, tap_steps)]
            dc_accumulator = sat17(dc_accumulator + dc_step)

        if j >= cycles:
            continue

        coefficients = [a >> 8 for a in accumulators]
        dc = dc_accumulator >> 8
        row = []
        for i in range(LANES):
            n = base + LANES * j + i
            total = 0
            for k in range(taps):
                total += coefficients[k] * sample(n + centre - k)
            row.append(sat9(((total + 4) >> 3) + dc))
        equalized.extend(row)

        # Sign-sign update of this preamble cycle
        if j < preamble and config.adapt:
            error_signs = []
            for i in range(LANES):
                m = LANES * j + i
                target = amplitude if reference[m] else -amplitude
                error_signs.append(sign(row[i] - target))
            tap_steps = []
            for k in range(taps):
                correlation = 0
                for i in range(LANES):
                    n = base + LANES * j + i
                    correlation += error_signs[i] * sign(sample(n + centre - k))
                tap_steps.append(-(1 << config.mu) * correlation)
            dc_step = -(1 << config.mu_dc) * sum(error_signs)
            updates[j] = (tap_steps, dc_step)

    final_taps = [a >> 8 for a in accumulators]
    return Training(equalized, reference, final_taps)


# Histograms and estimate

def histograms(equalized, reference, preamble):
    """Counts per lane, bin (0 to 63) and pattern (0 to 3)."""
    counts = [[[0] * 4 for _ in range(64)] for _ in range(LANES)]
    for m in range(1, LANES * preamble):
        level = equalized[m] >> 3
        pattern = 2 * reference[m - 1] + reference[m]
        cell = counts[m % LANES][level + 32]
        cell[pattern] = min(COUNT_MAX, cell[pattern] + 1)
    return counts


@dataclass
class Estimate:
    count: list
    first: list
    second: list
    mean: list
    spread: list
    variance: list
    offset: list
    delta: list
    scale: list


def estimate(counts, gain):
    count = [0] * 4
    first = [0] * 4
    second = [0] * 4
    for lane in counts:
        for index, cell in enumerate(lane):
            level = index - 32
            for pattern in range(4):
                count[pattern] += cell[pattern]
                first[pattern] += cell[pattern] * level
                second[pattern] += cell[pattern] * level * level

    mean = [trunc_div(16 * first[p], count[p]) if count[p] else 0 for p in range(4)]

    spread, variance, offset, delta, scale = [], [], [], [], []
    for previous in range(2):
        pair = (2 * previous, 2 * previous + 1)
        total = sum(256 * second[p] - 32 * mean[p] * first[p] + mean[p] * mean[p] * count[p]
                    for p in pair)
        pooled = count[pair[0]] + count[pair[1]]
        var = total // pooled if pooled else 0
        difference = mean[pair[1]] - mean[pair[0]]
        if difference <= 0:
            burst_scale = 0
        elif var == 0:
            burst_scale = 4095
        else:
            burst_scale = min(4095, difference * gain * 64 // var)
        spread.append(total)
        variance.append(var)
        offset.append((mean[pair[0]] + mean[pair[1]]) >> 1)
        delta.append(difference)
        scale.append(burst_scale)

    return Estimate(count, first, second, mean, spread, variance, offset, delta, scale)


def llr(symbol, previous_symbol, burst_estimate):
    q = 1 if previous_symbol >= 0 else 0
    product = (2 * symbol - burst_estimate.offset[q]) * burst_estimate.scale[q]
    return sat6((product + 512) >> 10)


# Mapper progress bounds

class AmbiguousCase(Exception):
    """The stimulus makes an outcome depend on latency, which the specification leaves open."""


class ProgressBounds:
    """Earliest reads and latest outputs of payload words.

    We don't predict latency, so the queue, buffer and grant decisions are taken
    under two schedules, and a stimulus on which they disagree is refused. The
    earliest schedule reads a word one cycle after it arrives and after the
    strobe of its codeword, one word a cycle, taking every strobe as counted.
    The latest sends a burst's first word by the latency limit after its
    preamble, a codeword's first word within GRANT_SLACK of its grant and
    CODEWORD_GAP cycles after the word before, and any word within ARRIVAL_SLACK
    of its arrival. A design that meets the specification lies between the two.
    """

    GRANT_SLACK = 16
    CODEWORD_GAP = 2
    ARRIVAL_SLACK = 32
    WRITE_SLACK = 32
    DONE_MARGIN = 2

    def __init__(self, strobes):
        self.strobes = strobes
        self.counted = []
        self.arrival = []
        self.early = []
        self.late = []
        self.codeword_first = []
        self.word_codeword = []
        self.word_index = []
        self.word_preamble_end = []
        self.late_known = 0
        self.read_certain = 0
        self.read_possible = 0

    def add_word(self, arrival, index, starts_codeword, preamble_end):
        position = len(self.arrival)
        codeword = len(self.codeword_first) if starts_codeword else None
        if starts_codeword:
            self.codeword_first.append(position)
        earliest = arrival + 1
        if self.early:
            earliest = max(earliest, self.early[-1] + 1)
        if starts_codeword:
            grant = self.strobes[codeword] if codeword < len(self.strobes) else INFINITY
            earliest = max(earliest, grant + 1)
        self.arrival.append(arrival)
        self.early.append(earliest)
        self.late.append(None)
        self.word_codeword.append(codeword)
        self.word_index.append(index)
        self.word_preamble_end.append(preamble_end)

    def update(self):
        while self.late_known < len(self.arrival):
            w = self.late_known
            codeword = self.word_codeword[w]
            latest = self.arrival[w] + self.ARRIVAL_SLACK
            if w > 0:
                latest = max(latest, self.late[w - 1] + 1 + (self.CODEWORD_GAP if codeword is not None else 0))
            if self.word_index[w] == 0:
                latest = max(latest, self.word_preamble_end[w] + LATENCY_LIMIT)
            if codeword is not None:
                if codeword >= len(self.counted):
                    return
                latest = max(latest, self.counted[codeword] + self.GRANT_SLACK)
            self.late[w] = latest
            self.late_known += 1

    def stored_bounds(self, t):
        """Lowest and highest number of words stored when a word arriving at t is written."""
        while self.read_certain < self.late_known and self.late[self.read_certain] < t:
            self.read_certain += 1
        while self.read_possible < len(self.early) and self.early[self.read_possible] < t + self.WRITE_SLACK:
            self.read_possible += 1
        stored = len(self.arrival)
        return stored - self.read_possible, stored - self.read_certain

    def held_bounds(self, t):
        consumed_certain = 0
        consumed_possible = 0
        for position in self.codeword_first:
            late = self.late[position]
            if late is not None and late < t:
                consumed_certain += 1
            if self.early[position] <= t:
                consumed_possible += 1
        held = len(self.counted)
        return held - consumed_possible, held - consumed_certain

    def waiting_bounds(self, last_word, t):
        """Whether a burst whose last word is `last_word` may and must still be waiting at t."""
        late = self.late[last_word]
        may_wait = late is None or late >= t - self.DONE_MARGIN
        must_wait = self.early[last_word] >= t
        return must_wait, may_wait

    def last_output(self):
        if self.late_known < len(self.late):
            return None
        return max(self.late, default=-1)


# Block model

@dataclass
class Cycle:
    rx_start: int = 0
    samples: tuple = (0,) * LANES
    desc_push: int = 0
    desc_data: int = 0
    strobe: int = 0


@dataclass
class Burst:
    number: int
    start: int
    config: Config
    onu: int = None
    length: int = 0
    age: int = None
    fate: str = "no_desc"
    accepted: int = 0
    complete: bool = False
    first_word: int = None
    training: Training = None
    estimate: Estimate = None
    seed_taps: list = None

    @property
    def payload_start(self):
        return self.start + self.config.preamble

    @property
    def preamble_end(self):
        return self.start + self.config.preamble - 1


@dataclass
class Word:
    first_burst: int
    first_codeword: int
    onu: int
    llrs: list


@dataclass
class Result:
    words: list
    counters: dict
    ready: list
    accepted: list
    bursts: list
    ignored: list
    seeds: SeedStore
    last_output: int

    def status(self):
        return STATUS_CORE_READY

    def register_checks(self):
        checks = [(ADDR_STATUS, self.status())]
        for name, address in COUNTER_ADDRESSES.items():
            checks.append((address, self.counters[name] & 0xFFFF))
        return checks


# Tap count of the design, FFE_TAPS of the RTL top, chosen at the first synthesis
FFE_TAPS = 3


class GussetModel:
    """Starts from the idle state after reset, setup and seed writes: ready, no grants held."""

    def __init__(self, config, taps=FFE_TAPS, seeds=None):
        if taps % 2 == 0 or not 3 <= taps <= 7:
            raise ValueError("FFE_TAPS must be odd, 3 to 7")
        config.check()
        self.config = config
        self.taps = taps
        self.seeds = SeedStore(taps, seeds)

    def run(self, stimulus):
        self.stimulus = stimulus
        self.samples = [value for cycle in stimulus for value in cycle.samples]
        for value in self.samples:
            if not -32 <= value <= 31:
                raise ValueError(f"sample {value} is not a six-bit two's complement value")
        self._control()
        words = self._datapath()
        return Result(words, dict(self.counters), self.ready, self.accepted, self.bursts,
                      self.ignored, self.seeds, self.progress.last_output())

    # Control: descriptors, bursts, buffer, grants

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) % 65536

    def _control(self):
        self.counters = {name: 0 for name in COUNTER_ADDRESSES}
        self.ready = []
        self.accepted = []
        self.bursts = []
        self.ignored = []
        strobes = [t for t, cycle in enumerate(self.stimulus) if cycle.strobe]
        self.progress = ProgressBounds(strobes)

        mac_queue = deque()
        held = None
        ready = 1
        previous = None
        filling = None

        for t, cycle in enumerate(self.stimulus):
            self.ready.append(ready)
            released = False

            # MAC queue and handshake
            if cycle.desc_push:
                mac_queue.append(cycle.desc_data & 0xFFFFFFFF)
            if ready and mac_queue:
                held = (t, mac_queue.popleft())
                self.accepted.append(t)

            # Stale descriptor
            window = self.config.desc_window
            if held is not None and t - held[0] == window + 1:
                held = None
                self._count("desc_stale")

            # Payload word into the buffer, ahead of rx_start so that a cut burst has ended
            if filling is not None and t >= filling.payload_start:
                self._payload_word(filling, t)
                if filling.complete:
                    filling = None

            # Burst start
            if cycle.rx_start:
                if previous is not None and (t < previous.start + previous.config.preamble + GUARD_CYCLES
                                             or not previous.complete
                                             or t < previous.payload_start + previous.accepted):
                    self._count("rx_ignored")
                    self.ignored.append(t)
                else:
                    burst = Burst(len(self.bursts), t, Config(**vars(self.config)))
                    if held is not None:
                        age = t - held[0]
                        burst.age = age
                        if age < MIN_DESC_AGE:
                            self._count("desc_late")
                        else:
                            burst.onu = held[1] & 0xFF
                            burst.length = held[1] >> 8
                        held = None
                        released = True
                    self._start(burst, t)
                    self.bursts.append(burst)
                    previous = burst
                    if burst.fate == "full":
                        filling = burst

            # Grant strobe
            if cycle.strobe:
                held_low, held_high = self.progress.held_bounds(t)
                if held_high < GRANT_LIMIT:
                    self.progress.counted.append(t)
                elif held_low < GRANT_LIMIT:
                    raise AmbiguousCase(f"strobe at {t} may or may not find {GRANT_LIMIT} grants held")
            self.progress.update()

            ready = 1 if held is None and not released else 0

        if filling is not None:
            raise AmbiguousCase(f"burst at {filling.start} runs past the end of the stimulus")
        if self.progress.last_output() is None:
            raise AmbiguousCase("some codewords are never granted within the stimulus")

    def _start(self, burst, t):
        if burst.onu is None or burst.length == 0:
            burst.fate = "no_desc"
            burst.complete = True
            self._count("no_desc")
            return

        must_wait = 0
        may_wait = 0
        for other in self.bursts:
            if other.fate != "full":
                continue
            if not other.complete:
                must_wait += 1
                may_wait += 1
                continue
            if other.accepted == 0:
                raise AmbiguousCase(f"burst at {other.start} kept no payload word")
            must, may = self.progress.waiting_bounds(other.first_word + other.accepted - 1, t)
            must_wait += must
            may_wait += may
        if must_wait >= QUEUE_DEPTH:
            burst.fate = "queue_full"
            burst.complete = True
            self._count("queue_full")
        elif may_wait < QUEUE_DEPTH:
            burst.fate = "full"
            burst.first_word = len(self.progress.arrival)
            self._count("bursts")
        else:
            raise AmbiguousCase(f"rx_start at {t} may or may not find {QUEUE_DEPTH} bursts waiting")

    def _payload_word(self, burst, t):
        index = t - burst.payload_start
        stored_low, stored_high = self.progress.stored_bounds(t)
        if stored_low >= BUFFER_WORDS:
            burst.complete = True
            self._count("overflow")
            return
        if stored_high >= BUFFER_WORDS:
            raise AmbiguousCase(f"payload word at {t} may or may not find the buffer full")
        starts_codeword = index % burst.config.cw_len == 0
        self.progress.add_word(t, index, starts_codeword, burst.preamble_end)
        burst.accepted += 1
        if burst.accepted == burst.length:
            burst.complete = True

    # Datapath: equalizer, trainer, estimate, mapper

    def _datapath(self):
        words = []
        for burst in self.bursts:
            if burst.fate != "full":
                continue
            config = burst.config
            burst.seed_taps = self.seeds.seed_taps(burst.onu)
            cycles = config.preamble + burst.accepted
            training = equalize_burst(self.samples, burst.start, cycles, config, burst.seed_taps)
            burst.training = training
            if config.write_back:
                self.seeds.write(burst.onu, pack_seed(training.final_taps))
            counts = histograms(training.equalized, training.reference, config.preamble)
            burst.estimate = estimate(counts, config.llr_gain)

            first = LANES * config.preamble
            for index in range(burst.accepted):
                base = first + LANES * index
                values = [llr(training.equalized[base + i], training.equalized[base + i - 1], burst.estimate)
                          for i in range(LANES)]
                words.append(Word(int(index == 0), int(index % config.cw_len == 0), burst.onu, values))
        return words


def word_value(word):
    data = 0
    for lane, value in enumerate(word.llrs):
        data |= to_unsigned(value, 6) << (6 * lane)
    return (word.first_burst << 83) | (word.first_codeword << 82) | (word.onu << 74) | data


def cycle_value(cycle):
    samples = 0
    for lane, value in enumerate(cycle.samples):
        samples |= to_unsigned(value, 6) << (6 * lane)
    return ((cycle.rx_start & 1) << 107) | (samples << 35) | ((cycle.desc_push & 1) << 34) \
        | ((cycle.desc_data & 0xFFFFFFFF) << 2) | ((cycle.strobe & 1) << 1)


def parse_cycle(value):
    samples = tuple(to_signed(value >> (35 + 6 * lane), 6) for lane in range(LANES))
    return Cycle((value >> 107) & 1, samples, (value >> 34) & 1, (value >> 2) & 0xFFFFFFFF, (value >> 1) & 1)
