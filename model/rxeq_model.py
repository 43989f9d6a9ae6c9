import numpy as np

# CONSTANTS

SAMPLES_PER_RCLK_WORD = 40
SYMBOLS_PER_WORD = 20
WINDOW_SAMPLES = 24
LAYER1_POSITIONS = 22
RECORD_INTERVAL = 16
GROUP_RECORDS = 16
MIN_UPDATE_GROUPS = 12
DEFAULT_UPDATE_GROUPS = 16
DEFAULT_STEP_SHIFT = 14
SET_COUNT = 16
MASTER_FRACTION_BITS = 16
BANK_MASTER_BASE = 32

MARKER_SYMBOLS = (3, 0, 3, 0, 1, 2, 2, 1, 3, 3, 0, 0, 2, 1, 1, 2, 0, 3, 1, 2)
MARKER_WORD = 0x9C960F6933
MARKER_TOLERANCE = 2  # symbols that may differ in a matching window
INNER_LEVEL = 8  # clean sample of the levels -1 and +1
PERIOD_WORDS = 128
PERIOD_SYMBOLS = PERIOD_WORDS * SYMBOLS_PER_WORD
MAX_DESKEW = 32
DESKEW_ENTRIES = MAX_DESKEW + 1
MERGE_DEPTH = 24
LOCK_MISSES = 3
LANES = 4


# INTEGER HELPERS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high) if isinstance(value, np.ndarray) else max(low, min(high, value))


def wrap(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def check_range(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if np.any(value < low) or np.any(value > high):
        raise OverflowError(f"{name} leaves its {bits}-bit range")


# PARAMETERS

def parameter_count(hidden):
    return 7 * hidden + 1


def index_w1(hidden, h, t):
    return 3 * h + t


def index_b1(hidden, h):
    return 3 * hidden + h


def index_w2(hidden, h, t):
    return 4 * hidden + 3 * h + t


def index_b2(hidden):
    return 7 * hidden


class WeightSet:
    def __init__(self, hidden, w1, b1, w2, b2):
        self.hidden = hidden
        self.w1 = np.array(w1, dtype=np.int64).reshape(hidden, 3)
        self.b1 = np.array(b1, dtype=np.int64).reshape(hidden)
        self.w2 = np.array(w2, dtype=np.int64).reshape(hidden, 3)
        self.b2 = int(b2)
        for value in (self.w1, self.b1, self.w2, np.array(self.b2)):
            check_range(value, 8, "weight")

    @classmethod
    def default(cls, hidden=2):
        if hidden == 1:
            return cls(1, [[0, 16, 0]], [0], [[0, 64, 0]], 0)
        if hidden == 2:
            return cls(2, [[0, 16, 0], [0, -16, 0]], [0, 0], [[0, 32, 0], [0, -32, 0]], 0)
        raise ValueError("HIDDEN must be 1 or 2")

    @classmethod
    def from_vector(cls, hidden, vector):
        vector = [int(v) for v in vector]
        if len(vector) != parameter_count(hidden):
            raise ValueError("wrong number of parameters")
        w1 = [[vector[index_w1(hidden, h, t)] for t in range(3)] for h in range(hidden)]
        b1 = [vector[index_b1(hidden, h)] for h in range(hidden)]
        w2 = [[vector[index_w2(hidden, h, t)] for t in range(3)] for h in range(hidden)]
        return cls(hidden, w1, b1, w2, vector[index_b2(hidden)])

    def vector(self):
        hidden = self.hidden
        vector = [0] * parameter_count(hidden)
        for h in range(hidden):
            for t in range(3):
                vector[index_w1(hidden, h, t)] = int(self.w1[h, t])
                vector[index_w2(hidden, h, t)] = int(self.w2[h, t])
            vector[index_b1(hidden, h)] = int(self.b1[h])
        vector[index_b2(hidden)] = self.b2
        return vector

    def __eq__(self, other):
        return isinstance(other, WeightSet) and self.vector() == other.vector()


# ELASTIC BUFFER FRAMING

def pack_samples(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= to_unsigned(sample, 6) << (6 * i)
    return word


def unpack_samples(word, count=SAMPLES_PER_RCLK_WORD):
    return np.array([wrap(word >> (6 * i), 6) for i in range(count)], dtype=np.int64)


def half_entries(rclk_words):
    halves = []
    for word in rclk_words:
        samples = unpack_samples(word)
        halves.append(samples[:SYMBOLS_PER_WORD])
        halves.append(samples[SYMBOLS_PER_WORD:])
    return halves


class ReadSide:
    """Turns half entries into word windows as the read side delivers them."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.previous = None

    def push(self, half):
        half = np.asarray(half, dtype=np.int64)
        previous = self.previous
        self.previous = half
        if previous is None:
            return None
        return np.concatenate([previous[-4:], half])


def stream_windows(samples, count=None):
    samples = np.asarray(samples, dtype=np.int64)
    if count is None:
        count = len(samples) // SYMBOLS_PER_WORD
    padded = np.concatenate([np.zeros(4, dtype=np.int64), samples])
    starts = SYMBOLS_PER_WORD * np.arange(count)
    return padded[starts[:, None] + np.arange(WINDOW_SAMPLES)[None, :]]


# EQUALIZER

def layer1(windows, weights):
    windows = np.asarray(windows, dtype=np.int64)
    taps = np.stack([windows[..., t:t + LAYER1_POSITIONS] for t in range(3)], axis=-1)
    s1 = 16 * weights.b1[:, None] + np.einsum("...mt,ht->...hm", taps, weights.w1)
    check_range(s1, 16, "s1")
    shifted = s1 >> 4
    a = sat(shifted, 8)
    mask = ((shifted >= -128) & (shifted <= 127)).astype(np.int64)
    return s1, a, mask


def layer2(a, weights):
    taps = np.stack([a[..., t:t + SYMBOLS_PER_WORD] for t in range(3)], axis=-1)
    y = 64 * weights.b2 + np.einsum("...hnt,ht->...n", taps, weights.w2)
    check_range(y, 19, "y")
    return y


def slicer(y):
    return np.where(y >= 1024, 3, np.where(y >= 0, 2, np.where(y >= -1024, 1, 0))).astype(np.int64)


def error(y, d):
    e = y - 512 * (2 * d - 3)
    err = sat(e >> 5, 5)
    return e, err


def forward(windows, weights):
    s1, a, mask = layer1(windows, weights)
    y = layer2(a, weights)
    d = slicer(y)
    e, err = error(y, d)
    return {"s1": s1, "a": a, "mask": mask, "y": y, "d": d, "e": e, "err": err}


def real_outputs(windows, vector, hidden):
    """Layer-2 sums in real numbers, with the activation clipped but not rounded."""
    vector = np.asarray(vector, dtype=np.float64)
    w1 = np.array([[vector[index_w1(hidden, h, t)] for t in range(3)] for h in range(hidden)])
    b1 = np.array([vector[index_b1(hidden, h)] for h in range(hidden)])
    w2 = np.array([[vector[index_w2(hidden, h, t)] for t in range(3)] for h in range(hidden)])
    b2 = vector[index_b2(hidden)]
    x = np.asarray(windows, dtype=np.float64)
    taps = np.stack([x[..., t:t + LAYER1_POSITIONS] for t in range(3)], axis=-1)
    s1 = 16 * b1[:, None] + np.einsum("...mt,ht->...hm", taps, w1)
    a = np.clip(s1 / 16, -128, 127)
    taps = np.stack([a[..., t:t + SYMBOLS_PER_WORD] for t in range(3)], axis=-1)
    return 64 * b2 + np.einsum("...hnt,ht->...n", taps, w2)


def pack_decisions(d):
    word = 0
    for n, symbol in enumerate(d):
        word |= int(symbol) << (2 * n)
    return word


def unpack_decisions(word):
    return np.array([(word >> (2 * n)) & 3 for n in range(SYMBOLS_PER_WORD)], dtype=np.int64)


def pack_errors(err):
    word = 0
    for n, value in enumerate(err):
        word |= to_unsigned(value, 5) << (5 * n)
    return word


def unpack_errors(word):
    return np.array([wrap(word >> (5 * n), 5) for n in range(SYMBOLS_PER_WORD)], dtype=np.int64)


# CAPTURE RECORD

class Record:
    def __init__(self, window, err, weight_set, sequence):
        self.window = np.asarray(window, dtype=np.int64).reshape(WINDOW_SAMPLES)
        self.err = np.asarray(err, dtype=np.int64).reshape(SYMBOLS_PER_WORD)
        self.weight_set = int(weight_set)
        self.sequence = int(sequence)

    def pack(self):
        word = pack_samples(self.window)
        word |= pack_errors(self.err) << 144
        word |= (self.weight_set & 0xF) << 244
        word |= (self.sequence & 0xFF) << 248
        return word

    @classmethod
    def unpack(cls, word):
        window = unpack_samples(word, WINDOW_SAMPLES)
        err = unpack_errors(word >> 144)
        return cls(window, err, (word >> 244) & 0xF, (word >> 248) & 0xFF)

    def has_signal(self):
        """A record is trained only if a window sample reaches the inner level."""
        return bool(np.any(np.abs(self.window) >= INNER_LEVEL))

    def beats(self):
        word = self.pack()
        return [(word >> (64 * b)) & ((1 << 64) - 1) for b in range(4)]

    @classmethod
    def from_beats(cls, beats):
        return cls.unpack(sum(int(beat) << (64 * b) for b, beat in enumerate(beats)))

    def __eq__(self, other):
        return isinstance(other, Record) and self.pack() == other.pack()


class Capture:
    """Numbers valid words and turns every 16th into a record."""

    def __init__(self):
        self.sequence = 0
        self.restart()

    def restart(self):
        self.word_number = 0

    def push(self, window, err, weight_set):
        number = self.word_number
        self.word_number += 1
        if number % RECORD_INTERVAL:
            return None
        record = Record(window, err, weight_set, self.sequence)
        self.sequence = (self.sequence + 1) & 0xFF
        return record


# GRADIENTS

def gradients(record, weights):
    window = record.window
    err = record.err
    _, a, mask = layer1(window, weights)

    g_w2 = np.array([[16 * int(np.dot(err, a[h, t:t + SYMBOLS_PER_WORD])) for t in range(3)]
                     for h in range(weights.hidden)], dtype=np.int64)
    g_b2 = 1024 * int(err.sum())

    padded = np.concatenate([np.zeros(2, dtype=np.int64), err, np.zeros(2, dtype=np.int64)])
    delta = np.zeros((weights.hidden, LAYER1_POSITIONS), dtype=np.int64)
    for h in range(weights.hidden):
        for position in range(LAYER1_POSITIONS):
            m = position - 1
            total = sum(int(weights.w2[h, t]) * int(padded[m + 1 - t + 2]) for t in range(3))
            delta[h, position] = mask[h, position] * total

    g_w1 = np.array([[int(np.dot(delta[h], window[t:t + LAYER1_POSITIONS])) for t in range(3)]
                     for h in range(weights.hidden)], dtype=np.int64)
    g_b1 = 16 * delta.sum(axis=1)
    return {"g_w1": g_w1, "g_b1": g_b1, "g_w2": g_w2, "g_b2": g_b2, "delta": delta}


def gradient_vector(record, weights):
    g = gradients(record, weights)
    hidden = weights.hidden
    vector = [0] * parameter_count(hidden)
    for h in range(hidden):
        for t in range(3):
            vector[index_w1(hidden, h, t)] = int(g["g_w1"][h, t])
            vector[index_w2(hidden, h, t)] = int(g["g_w2"][h, t])
        vector[index_b1(hidden, h)] = int(g["g_b1"][h])
    vector[index_b2(hidden)] = int(g["g_b2"])
    return vector


def group_sums(records, weight_sets):
    """Sums of each parameter's gradient over one group of records."""
    hidden = next(iter(weight_sets.values())).hidden
    sums = [0] * parameter_count(hidden)
    for record in records:
        for p, value in enumerate(gradient_vector(record, weight_sets[record.weight_set])):
            sums[p] += value
    return [wrap(value, 64) for value in sums]


# WEIGHT BANK

class WeightBank:
    def __init__(self, hidden=2):
        self.hidden = hidden
        self.reset()

    def reset(self):
        defaults = WeightSet.default(self.hidden).vector()
        self.masters = [wrap(value << MASTER_FRACTION_BITS, 64) for value in defaults]
        self.accumulators = [0] * parameter_count(self.hidden)

    def accumulate(self, p, value):
        self.accumulators[p] = wrap(self.accumulators[p] + int(value), 64)

    def fold(self, step_shift=DEFAULT_STEP_SHIFT):
        for p in range(parameter_count(self.hidden)):
            self.masters[p] = wrap(self.masters[p] - (self.accumulators[p] >> step_shift), 64)
            self.accumulators[p] = 0

    def word(self, address):
        if address >= BANK_MASTER_BASE:
            return self.masters[address - BANK_MASTER_BASE]
        return self.accumulators[address]

    def weight_vector(self):
        # The rounding sum is not wrapped, so a master at the top of its range
        # still gives 127.
        half = 1 << (MASTER_FRACTION_BITS - 1)
        return [sat((master + half) >> MASTER_FRACTION_BITS, 8) for master in self.masters]

    def weights(self):
        return WeightSet.from_vector(self.hidden, self.weight_vector())


class LaneTrainer:
    """Order of events for one lane: stale check, groups, folds and set numbers."""

    def __init__(self, hidden=2, update_groups=DEFAULT_UPDATE_GROUPS,
                 step_shift=DEFAULT_STEP_SHIFT, training=True):
        self.hidden = hidden
        self.update_groups = update_groups
        self.step_shift = step_shift
        self.training = training
        self.bank = WeightBank(hidden)
        self.sets = {0: WeightSet.default(hidden)}
        self.current = 0
        self.previous = 0
        self.group = []
        self.groups_accumulated = 0
        self.stale = 0
        self.held = 0
        self.updates = 0
        self.issued_groups = []

    def effective_update_groups(self):
        return max(MIN_UPDATE_GROUPS, self.update_groups & 0xFF)

    def push(self, record):
        """Returns the new (set number, weights) when the record completes an update."""
        if record.weight_set not in (self.current, self.previous):
            self.stale += 1
            return None

        # held behind a fold that waits for training
        if self.groups_accumulated >= self.effective_update_groups():
            self.held += 1
            return None

        self.group.append(record)
        if len(self.group) < GROUP_RECORDS:
            return None

        sums = group_sums(self.group, self.sets)
        self.group = []
        for p, value in enumerate(sums):
            self.bank.accumulate(p, value)
        self.issued_groups.append(sums)
        self.groups_accumulated += 1
        if not self.training or self.groups_accumulated < self.effective_update_groups():
            return None

        return self.update()

    def enable_training(self):
        """Returns the new (set number, weights) when a fold was waiting for training."""
        self.training = True
        if self.groups_accumulated < self.effective_update_groups():
            return None
        return self.update()

    def update(self):
        self.bank.fold(self.step_shift)
        self.groups_accumulated = 0
        self.updates += 1
        new_set = (self.current + 1) % SET_COUNT
        self.sets[new_set] = self.bank.weights()
        self.previous = self.current
        self.current = new_set
        return new_set, self.sets[new_set]


# SYMBOL SHIFT AND DESKEW

class SymbolShifter:
    def __init__(self, shift=0):
        self.shift = shift
        self.previous = np.zeros(SYMBOLS_PER_WORD, dtype=np.int64)

    def push(self, symbols):
        symbols = np.asarray(symbols, dtype=np.int64)
        s = self.shift
        out = np.concatenate([self.previous[SYMBOLS_PER_WORD - s:], symbols[:SYMBOLS_PER_WORD - s]])
        self.previous = symbols
        return out


class DeskewLine:
    """Circular line of 33 words, so a load in traffic repeats or drops words."""

    def __init__(self, delay=0):
        self.delay = delay
        self.words = [None] * DESKEW_ENTRIES
        self.written = [False] * DESKEW_ENTRIES
        self.pointer = 0

    def restart(self):
        self.written = [False] * DESKEW_ENTRIES

    def push(self, word):
        self.words[self.pointer] = word
        self.written[self.pointer] = True
        read = (self.pointer - self.delay) % DESKEW_ENTRIES
        self.pointer = (self.pointer + 1) % DESKEW_ENTRIES
        return self.words[read] if self.written[read] else None


class LaneOutput:
    """Slicer words through the shifter and the deskew line, with dsk_load."""

    def __init__(self):
        self.shifter = SymbolShifter()
        self.line = DeskewLine()

    def load(self, shift, delay):
        if not 0 <= shift < SYMBOLS_PER_WORD or not 0 <= delay <= MAX_DESKEW:
            raise ValueError("deskew value out of range")
        self.shifter.shift = shift
        self.line.delay = delay

    def restart(self):
        self.line.restart()

    def push(self, symbols):
        return self.line.push(self.shifter.push(symbols))


# ALIGNMENT

def matches_marker(symbols):
    differ = np.count_nonzero(np.asarray(symbols) != np.array(MARKER_SYMBOLS))
    return differ <= MARKER_TOLERANCE


def word_matches_marker(word):
    return matches_marker(unpack_decisions(word))


def marker_offsets(previous, current):
    pair = np.concatenate([previous, current])[:2 * SYMBOLS_PER_WORD - 1]
    windows = np.lib.stride_tricks.sliding_window_view(pair, SYMBOLS_PER_WORD)
    differ = np.count_nonzero(windows != np.array(MARKER_SYMBOLS), axis=1)
    return [int(o) for o in np.nonzero(differ <= MARKER_TOLERANCE)[0]]


class LockDetector:
    """Lock rule of one lane on its stream of valid dec_data words."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.previous = None
        self.count = 0
        self.locked = False
        self.offset = None
        self.candidate = None
        self.expected = None
        self.misses = 0

    def push(self, symbols):
        """Returns the marker word's index when the locked lane sees its marker."""
        symbols = np.asarray(symbols, dtype=np.int64)
        previous = self.previous
        self.previous = symbols
        self.count += 1
        if previous is None:
            return None

        start = self.count - 2
        offsets = marker_offsets(previous, symbols)

        # search
        if not self.locked:
            if self.candidate is not None:
                candidate_start, candidate_offset = self.candidate
                if start - candidate_start == PERIOD_WORDS and candidate_offset in offsets:
                    self.locked = True
                    self.offset = candidate_offset
                    self.expected = start + PERIOD_WORDS
                    self.misses = 0
                    self.candidate = None
                    return start
            if offsets:
                self.candidate = (start, offsets[0])
            return None

        # track
        if start != self.expected:
            return None
        self.expected += PERIOD_WORDS
        if self.offset in offsets:
            self.misses = 0
            return start
        self.misses += 1
        if self.misses >= LOCK_MISSES:
            self.locked = False
            self.offset = None
            self.candidate = None
        return None


def shift_for_offset(shift, offset):
    """New dsk_shift that moves a marker seen at offset under the old shift to symbol 0."""
    return (shift - offset) % SYMBOLS_PER_WORD


class Merge:
    def __init__(self):
        self.restarts = 0
        self.flush()

    def flush(self):
        self.fifos = [[] for _ in range(LANES)]
        self.started = [False] * LANES
        self.pops = 0

    def push(self, lane, word):
        """Returns False when the write finds the FIFO full."""
        if not self.started[lane]:
            if not word_matches_marker(word):
                return True
            self.started[lane] = True
        if len(self.fifos[lane]) >= MERGE_DEPTH:
            return False
        self.fifos[lane].append(word)
        return True

    def pop(self):
        """Returns (160-bit word, ok) or None when a FIFO is empty."""
        if not all(self.fifos):
            return None
        words = [fifo.pop(0) for fifo in self.fifos]
        marker_pop = self.pops % PERIOD_WORDS == 0
        self.pops += 1
        ok = not marker_pop or all(word_matches_marker(word) for word in words)
        merged = 0
        for lane, word in enumerate(words):
            merged |= word << (40 * lane)
        return merged, ok


class Alignment:
    """rxeq_align and rxeq_merge on word streams, one time slot a cycle."""

    WAIT_LOCK, WAIT_OFFSET_ZERO, COUNT, WAIT_DELAY_LOCK, MERGE = range(5)

    # A lane's phase restarts at 0 on the word that reveals its marker, one word
    # after the marker word itself. That offset is the same on every lane, so
    # the leads are unchanged, and lane 0's 64th word after its marker word has
    # phase 63.
    ARM_PHASE = PERIOD_WORDS // 2 - 1

    def __init__(self):
        self.lanes = [LaneOutput() for _ in range(LANES)]
        self.detectors = [LockDetector() for _ in range(LANES)]
        self.merge = Merge()
        self.failed_attempts = 0
        self.shifts = [0] * LANES
        self.delays = [0] * LANES
        self.phases = [None] * LANES
        self.leads = None
        self.output = []
        self.restart()

    def restart(self):
        self.state = self.WAIT_LOCK
        self.armed = False
        self.seen = [False] * LANES
        self.merge.flush()

    def load(self, shifts, delays):
        for lane in range(LANES):
            self.lanes[lane].load(shifts[lane], delays[lane])
            self.detectors[lane].reset()
        self.shifts = list(shifts)
        self.delays = list(delays)
        self.phases = [None] * LANES

    def step(self, words):
        """words[lane] is a slicer word (20 symbols) or None for an idle cycle."""
        marker_seen = [False] * LANES
        outputs = [None] * LANES
        for lane, symbols in enumerate(words):
            if symbols is None:
                continue
            out = self.lanes[lane].push(symbols)
            if out is None:
                continue
            outputs[lane] = out
            if self.detectors[lane].push(out) is not None:
                marker_seen[lane] = True
                self.phases[lane] = 0
            elif self.phases[lane] is not None:
                self.phases[lane] += 1

        # merge
        if self.state == self.MERGE:
            popped = self.merge.pop()
            if popped is not None:
                merged, ok = popped
                if not ok:
                    return self.merge_restart()
                self.output.append(merged)
            for lane, out in enumerate(outputs):
                if out is not None and not self.merge.push(lane, pack_decisions(out)):
                    return self.merge_restart()
            if not all(detector.locked for detector in self.detectors):
                return self.merge_restart()
            return

        locked = all(detector.locked for detector in self.detectors)
        if self.state == self.WAIT_LOCK and locked:
            shifts = [shift_for_offset(shift, detector.offset)
                      for shift, detector in zip(self.shifts, self.detectors)]
            self.load(shifts, [0] * LANES)
            self.state = self.WAIT_OFFSET_ZERO
        elif self.state == self.WAIT_OFFSET_ZERO and locked:
            if any(detector.offset != 0 for detector in self.detectors):
                self.fail_attempt()
                return
            self.state = self.COUNT
            self.armed = False
            self.seen = [False] * LANES
        elif self.state == self.COUNT:
            if not locked:
                self.fail_attempt()
                return
            self.measure_leads(outputs, marker_seen)
        elif self.state == self.WAIT_DELAY_LOCK and locked:
            self.state = self.MERGE
            self.merge.flush()

    def measure_leads(self, outputs, marker_seen):
        if not self.armed:
            self.armed = outputs[0] is not None and self.phases[0] == self.ARM_PHASE
            return

        for lane in range(LANES):
            self.seen[lane] = self.seen[lane] or marker_seen[lane]
        if not all(self.seen):
            return

        # A lead of 33 can be one word of delivery phase on a true lead of 32,
        # so it is loaded as 32 and the merge FIFOs absorb the word.
        self.leads = list(self.phases)
        if max(self.leads) > MAX_DESKEW + 1:
            self.fail_attempt()
            return
        self.load(self.shifts, [min(lead, MAX_DESKEW) for lead in self.leads])
        self.state = self.WAIT_DELAY_LOCK

    def fail_attempt(self):
        self.failed_attempts += 1
        self.restart()

    def merge_restart(self):
        self.merge.restarts += 1
        self.restart()
