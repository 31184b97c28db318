"""Front end model of Pomfret-BFE: snapshot framing, accumulation and bin choice."""

NUM_MICS = 16
NUM_BINS = 15
WORDS_PER_BIN = 68
SNAP_CAP = 1023
INVALID_BIN = 15
TERM_SHIFT = 14
SAMPLE_BITS = 18
ENTRY_BITS = 32
COUNTER_MAX = 0xFFFF

# upper-triangle entries (i, j), i <= j, in row-major order
ENTRIES = [(row, column) for row in range(NUM_MICS) for column in range(row, NUM_MICS)]


def signed(value, bits):
    """Read the low `bits` bits of `value` as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_sample(real, imag):
    """Pack one sample into the 36-bit input word {real[17:0], imag[17:0]}."""
    mask = (1 << SAMPLE_BITS) - 1
    return ((real & mask) << SAMPLE_BITS) | (imag & mask)


def unpack_sample(word):
    """Split a 36-bit input word into its signed real and imaginary parts."""
    return signed(word >> SAMPLE_BITS, SAMPLE_BITS), signed(word, SAMPLE_BITS)


def entry_index(row, column):
    """Return the entry number of (row, column), row <= column."""
    return 16 * row - row * (row - 1) // 2 + (column - row)


def bank_location(bin_number, word):
    """Return (bank, address) of word `word` of bin `bin_number`."""
    global_word = WORDS_PER_BIN * bin_number + word
    return global_word % 4, global_word // 4


def cross_term(left, right):
    """Return the scaled term of x_i * conj(x_j) for samples left = x_i and right = x_j.

    Both products are exact, and their exact sum is rounded to nearest, halves up.
    """
    left_real, left_imag = left
    right_real, right_imag = right
    half = 1 << (TERM_SHIFT - 1)
    real = (left_real * right_real + left_imag * right_imag + half) >> TERM_SHIFT
    imag = (left_imag * right_real - left_real * right_imag + half) >> TERM_SHIFT
    return real, imag


def snapshot_terms(samples):
    """Return the 136 (real, imag) terms of a snapshot given as 16 (real, imag) samples."""
    return [cross_term(samples[row], samples[column]) for row, column in ENTRIES]


def pack_word(first, second):
    """Pack two entries, each (real, imag), into a 128-bit accumulator word."""
    mask = (1 << ENTRY_BITS) - 1
    parts = [first[0], first[1], second[0], second[1]]
    word = 0
    for part in parts:
        word = (word << ENTRY_BITS) | (part & mask)
    return word


def unpack_word(word):
    """Split a 128-bit accumulator word into its two entries, each (real, imag)."""
    parts = [signed(word >> (ENTRY_BITS * shift), ENTRY_BITS) for shift in (3, 2, 1, 0)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def add_words(word, terms, restart):
    """Add two (real, imag) terms to a 128-bit word, or write them when `restart` is set.

    Each 32-bit part wraps, as the hardware adder does.
    """
    if restart:
        word = 0
    mask = (1 << ENTRY_BITS) - 1
    result = 0
    for index, term in enumerate([terms[0][0], terms[0][1], terms[1][0], terms[1][1]]):
        shift = ENTRY_BITS * (3 - index)
        part = ((word >> shift) + term) & mask
        result |= part << shift
    return result


def saturate(value):
    """Limit a drop counter to 16 bits."""
    return min(value, COUNTER_MAX)


class Framer:
    """Frame accepted input words into 16-word snapshots.

    The word count restarts on every change of bin relative to the previous accepted word. A burst
    cut short by a change is dropped, and words tagged 15 are dropped.
    """

    def __init__(self):
        self.count = 0
        self.burst_bin = None
        self.samples = [None] * NUM_MICS
        self.drop_words = 0
        self.tag15_events = 0
        self.short_events = 0

    def push(self, bin_number, word):
        """Take one accepted word; return (bin, samples) when it completes a snapshot, else None."""
        dropped = 0
        if self.count != 0 and bin_number != self.burst_bin:
            dropped += self.count
            self.short_events += 1
            self.count = 0
        if bin_number == INVALID_BIN:
            dropped += 1
            self.tag15_events += 1
            self.drop_words = saturate(self.drop_words + dropped)
            return None
        self.drop_words = saturate(self.drop_words + dropped)
        self.burst_bin = bin_number
        self.samples[self.count] = unpack_sample(word)
        self.count += 1
        if self.count < NUM_MICS:
            return None
        self.count = 0
        return bin_number, list(self.samples)


def frame(stream):
    """Frame a list of accepted (bin, word) pairs; return (snapshots, framer)."""
    framer = Framer()
    snapshots = []
    for bin_number, word in stream:
        snapshot = framer.push(bin_number, word)
        if snapshot is not None:
            snapshots.append(snapshot)
    return snapshots, framer


def choose_bin(counts, last_bin, needed):
    """Return the bin that the scheduler harvests next, or None.

    The search starts after `last_bin` and wraps; it takes the first bin whose count reaches
    `needed`, which the register file keeps between 1 and 1023.
    """
    if not 1 <= needed <= SNAP_CAP:
        raise ValueError("snapshot threshold out of range")
    for step in range(1, NUM_BINS + 1):
        bin_number = (last_bin + step) % NUM_BINS
        if counts[bin_number] >= needed:
            return bin_number
    return None


class Accumulator:
    """Per-bin accumulation of x * x^H into 68 words, with the cap, restart and bin choice."""

    def __init__(self):
        self.counts = [0] * NUM_BINS
        self.words = [[0] * WORDS_PER_BIN for _ in range(NUM_BINS)]
        self.last_bin = NUM_BINS - 1
        self.drop_snapshots = 0
        self.cap_events = 0

    def add_snapshot(self, bin_number, samples):
        """Add one snapshot; return False when it is dropped at the cap."""
        count = self.counts[bin_number]
        if count == SNAP_CAP:
            self.drop_snapshots = saturate(self.drop_snapshots + 1)
            self.cap_events += 1
            return False
        terms = snapshot_terms(samples)
        restart = count == 0
        bin_words = self.words[bin_number]
        for word in range(WORDS_PER_BIN):
            bin_words[word] = add_words(bin_words[word], terms[2 * word:2 * word + 2], restart)
        self.counts[bin_number] = count + 1
        return True

    def choose(self, needed):
        """Return the bin to harvest next for threshold `needed`, or None."""
        return choose_bin(self.counts, self.last_bin, needed)

    def harvest(self, bin_number):
        """Return the 68 words of a bin and restart it."""
        if self.counts[bin_number] == 0:
            raise ValueError("harvest of an empty bin")
        self.counts[bin_number] = 0
        self.last_bin = bin_number
        return list(self.words[bin_number])
