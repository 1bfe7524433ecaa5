import random

# SECTOR GEOMETRY
SECTOR_WORDS = 6144
WORD_SAMPLES = 6
SECTOR_SAMPLES = SECTOR_WORDS * WORD_SAMPLES
SEGMENTS = 256
SEGMENT_WORDS = 24
SUBSEGMENTS = 6
SUBSEGMENT_WORDS = 4
MACRO_ROWS = 2048

DEFAULT_THRESHOLD = 0x40C
ERASURE = 0xC0
ERASURE_FLAG = 0x80
FULL_MASK = 0x3F

# selected ranks by the number of unmasked reads
SELECTED_RANKS = {
    0: (),
    1: (0,),
    2: (0, 1),
    3: (0, 1, 2),
    4: (1, 2),
    5: (1, 2, 3),
}

# capture outcomes
STORED = "stored"
BAD_INDEX = "bad index"
UNSTARTED = "unstarted"
OVERFLOW = "overflow"


def clamp(value, low, high):
    return max(low, min(high, value))


# STORED WORD

def stored_word(data):
    data &= (1 << 36) - 1
    codes = [(data >> (6 * i)) & 63 for i in range(WORD_SAMPLES)]
    word = data
    if 0 in codes:
        word |= 1 << 36
    if 63 in codes:
        word |= 1 << 37
    if bin(word).count("1") & 1:
        word |= 1 << 38
    return word


def parity_good(word):
    return bin(word & ((1 << 39) - 1)).count("1") % 2 == 0


def word_values(word):
    return [((word >> (6 * i)) & 63) - 32 for i in range(WORD_SAMPLES)]


# PARAMETER ENTRY

def pack_entry(base, gain, weight, mask):
    return (base & 0x1FF) | (gain << 9) | (weight << 17) | (mask << 21)


def unpack_entry(entry):
    base = entry & 0x1FF
    if base & 0x100:
        base -= 0x200
    return base, (entry >> 9) & 0xFF, (entry >> 17) & 0xF, (entry >> 21) & 0x3F


# ARITHMETIC

def median2(values):
    ordered = sorted(values)
    k = len(ordered)
    if k == 0:
        return None
    if k % 2:
        return 2 * ordered[(k - 1) // 2]
    return ordered[k // 2 - 1] + ordered[k // 2]


def segment_entry(sums, threshold=DEFAULT_THRESHOLD):
    """Entry from the six sub-segment sums (w, SD, SA, SM, SE)."""
    asperity_limit = threshold & 0xFF
    dropout_fraction = (threshold >> 8) & 0x7

    mask = 0
    total_w = total_sd = total_sa = total_sm = total_se = 0
    for j, (w, sd, sa, sm, se) in enumerate(sums):
        asperity = abs(sd) > asperity_limit * 6 * w
        dropout = 8 * sa < dropout_fraction * sm
        if w == 0 or asperity or dropout:
            mask |= 1 << j
            continue
        total_w += w
        total_sd += sd
        total_sa += sa
        total_sm += sm
        total_se += se

    if total_w == 0 or total_sa == 0:
        return pack_entry(0, 0, 0, FULL_MASK)

    samples = 6 * total_w
    base = (2 * abs(total_sd)) // samples
    if total_sd < 0:
        base = -base
    gain = min(255, (64 * total_sm) // total_sa)
    weight = 15 - min(15, total_se // samples)
    return pack_entry(base, gain, weight, mask)


def correct(value, base, gain):
    x4 = 4 * value - base
    return clamp((x4 * gain + 64) // 128, -64, 63)


def reciprocal(q):
    return (65536 + q // 2) // q


def merge_sample(candidates):
    """Merged byte from the unmasked (y, read, weight) of one position."""
    ordered = sorted(candidates, key=lambda candidate: (candidate[0], candidate[1]))
    picked = [ordered[rank] for rank in SELECTED_RANKS[len(ordered)]]
    q = sum(weight for _, _, weight in picked)
    if q == 0:
        return ERASURE
    p = sum(weight * y for y, _, weight in picked)
    return clamp((p * reciprocal(q) + 32768) // 65536 + 64, 0, 127)


# RUN RESULT

class RunResult:
    def __init__(self, reads, n, merged, entries, counts, capture, masked, segmap):
        self.reads = reads
        self.n = n
        self.merged = merged
        self.entries = entries
        self.counts = counts
        self.capture = capture
        self.masked = masked
        self.segmap = segmap
        self.outcomes = {}
        self.seconds = 0.0

    def erasures(self):
        total = 0
        for word in self.merged:
            for i in range(WORD_SAMPLES):
                if (word >> (8 * i)) & 0xFF == ERASURE:
                    total += 1
        return total

    # ERASED register: bit 7 of every byte, whatever the sample bits hold
    def erased(self):
        total = 0
        for word in self.merged:
            for i in range(WORD_SAMPLES):
                if (word >> (8 * i)) & ERASURE_FLAG:
                    total += 1
        return total

    def status_words(self):
        words = [self.counts[r] if r < self.reads else 0 for r in range(5)]
        words += [self.masked[r] if r < self.reads else 0 for r in range(5)]
        words += list(self.segmap)
        words.append(self.capture)
        return words


# ENGINE

class Engine:
    def __init__(self, reads=5, upset_row=None, fill_seed=None):
        if not 3 <= reads <= 5:
            raise ValueError("READS must be 3 to 5")
        self.reads = reads
        self.upset_row = upset_row

        # Power-up contents are unknown, so a seed fills the macros with
        # random words, half of them with good parity, to show that nothing
        # above a count reaches the output.
        fill = random.Random(fill_seed) if fill_seed is not None else None
        self.samples = []
        for _ in range(reads):
            if fill is None:
                self.samples.append([0] * SECTOR_WORDS)
            else:
                self.samples.append([fill.getrandbits(39) for _ in range(SECTOR_WORDS)])
        self.params = [[0] * SEGMENTS for _ in range(reads)]
        self.reset()

    def reset(self):
        self.counts = [0] * self.reads
        self.started = [False] * self.reads
        self.overflow = [False] * self.reads
        self.bad_index = False
        self.unstarted = False

    def bist(self):
        # March C- leaves every row at zero
        for r in range(self.reads):
            for a in range(SECTOR_WORDS):
                self._write(r, a, 0)
            self.params[r] = [0] * SEGMENTS
        self.counts = [0] * self.reads
        self.started = [False] * self.reads
        self.overflow = [False] * self.reads
        self.bad_index = False
        self.unstarted = False

    def _write(self, read, address, word):
        if self.upset_row is not None and address % MACRO_ROWS == self.upset_row:
            word ^= 1
        self.samples[read][address] = word

    def capture(self, start, read, data):
        if read >= self.reads:
            self.bad_index = True
            return BAD_INDEX
        if start:
            self.started[read] = True
            self.counts[read] = 0
        elif not self.started[read]:
            self.unstarted = True
            return UNSTARTED
        elif self.counts[read] >= SECTOR_WORDS:
            self.overflow[read] = True
            return OVERFLOW
        self._write(read, self.counts[read], stored_word(data))
        self.counts[read] += 1
        return STORED

    def capture_register(self):
        value = 0
        for r in range(self.reads):
            if self.started[r]:
                value |= 1 << r
            if self.overflow[r]:
                value |= 1 << (8 + r)
        if self.bad_index:
            value |= 1 << 16
        if self.unstarted:
            value |= 1 << 17
        return value

    def run(self, n, threshold=DEFAULT_THRESHOLD):
        if not 1 <= n <= self.reads:
            raise ValueError("START refused: N outside 1 to READS")
        counts = list(self.counts)
        capture = self.capture_register()
        self.overflow = [False] * self.reads
        self.bad_index = False
        self.unstarted = False

        # validity and sample values
        valid = []
        values = []
        for r in range(n):
            read_valid = [False] * SECTOR_WORDS
            read_values = [0] * SECTOR_SAMPLES
            for a in range(counts[r]):
                word = self.samples[r][a]
                if parity_good(word):
                    read_valid[a] = True
                    read_values[6 * a:6 * a + 6] = word_values(word)
            valid.append(read_valid)
            values.append(read_values)

        # PASS 1: MEDIAN
        med2 = [0] * SECTOR_SAMPLES
        for a in range(SECTOR_WORDS):
            present = [r for r in range(n) if valid[r][a]]
            if not present:
                continue
            for position in range(6 * a, 6 * a + 6):
                med2[position] = median2([values[r][position] for r in present])

        # PASS 1: ESTIMATOR
        for r in range(n):
            read_valid = valid[r]
            read_values = values[r]
            for segment in range(SEGMENTS):
                sums = []
                for j in range(SUBSEGMENTS):
                    w = sd = sa = sm = se = 0
                    first = segment * SEGMENT_WORDS + j * SUBSEGMENT_WORDS
                    for a in range(first, first + SUBSEGMENT_WORDS):
                        if not read_valid[a]:
                            continue
                        w += 1
                        for position in range(6 * a, 6 * a + 6):
                            v = read_values[position]
                            m = med2[position]
                            d = 2 * v - m
                            sd += d
                            sa += 2 * abs(v)
                            sm += abs(m)
                            se += abs(d)
                    sums.append((w, sd, sa, sm, se))
                self.params[r][segment] = segment_entry(sums, threshold)

        # PASS 2: CORRECTION
        corrected = []
        unmasked = []
        weights = []
        for r in range(n):
            read_y = [0] * SECTOR_SAMPLES
            read_unmasked = [False] * SECTOR_WORDS
            read_weights = [0] * SEGMENTS
            for segment in range(SEGMENTS):
                base, gain, weight, mask = unpack_entry(self.params[r][segment])
                read_weights[segment] = weight
                for offset in range(SEGMENT_WORDS):
                    a = segment * SEGMENT_WORDS + offset
                    if not valid[r][a] or mask >> (offset // SUBSEGMENT_WORDS) & 1:
                        continue
                    read_unmasked[a] = True
                    for position in range(6 * a, 6 * a + 6):
                        read_y[position] = correct(values[r][position], base, gain)
            corrected.append(read_y)
            unmasked.append(read_unmasked)
            weights.append(read_weights)

        # PASS 2: MERGE
        merged = []
        for a in range(SECTOR_WORDS):
            segment = a // SEGMENT_WORDS
            present = [r for r in range(n) if unmasked[r][a]]
            word = 0
            for i in range(WORD_SAMPLES):
                position = 6 * a + i
                candidates = [(corrected[r][position], r, weights[r][segment]) for r in present]
                word |= merge_sample(candidates) << (8 * i)
            merged.append(word)

        # MASKED-SEGMENT REPORT
        masked = [0] * self.reads
        segmap = [0] * 8
        for r in range(n):
            for segment in range(SEGMENTS):
                if unpack_entry(self.params[r][segment])[3]:
                    masked[r] += 1
                    segmap[segment // 32] |= 1 << (segment % 32)

        entries = [list(self.params[r]) if r < n else None for r in range(self.reads)]
        return RunResult(self.reads, n, merged, entries, counts, capture, masked, segmap)
