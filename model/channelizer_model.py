"""Bit-exact frame-level reference model of the channelizer."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tables  # noqa: E402

BINS = 32
SLOTS = 32
HOP = 16
TAPS = tables.TAPS
WINDOW = BINS * TAPS
QUEUE_FRAMES = 16
MAX_DELAY = 14
FIRST_WRITTEN_FRAME = 2 * TAPS - 1
FIRST_VALID_FRAME = QUEUE_FRAMES

COEFFICIENTS = tables.prototype_coefficients()
TWIDDLES = tables.twiddles()


# Rounding

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width, stats=None, key=None):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if value < low or value > high:
        if stats is not None:
            stats[key] = stats.get(key, 0) + 1
        return max(low, min(high, value))
    return value


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


OUTPUT_ORDER = [bitrev5(i) for i in range(BINS)]


# Polyphase filter

def filter_frame(samples, frame, stats=None):
    """samples[n] is (i, q) for sample n counted from the aligning strobe."""
    start = HOP * frame - (WINDOW - HOP)
    branches = []
    for branch in range(BINS):
        total_i = 0
        total_q = 0
        for tap in range(TAPS):
            position = branch + BINS * tap
            sample_i, sample_q = samples[start + position]
            total_i += COEFFICIENTS[position] * sample_i
            total_q += COEFFICIENTS[position] * sample_q
        branches.append((sat(rne(total_i, 9), 16, stats, "filter"),
                         sat(rne(total_q, 9), 16, stats, "filter")))
    return branches


# Transform

def halve(value, stats, key):
    return sat(rne(value, 1), 16, stats, key)


def rotate(stage, offset, value, stats):
    real, imag = value
    if offset == 0:
        return value
    if stage <= 3:
        twiddle_real, twiddle_imag = TWIDDLES[offset << (stage - 1)]
        return (sat(rne(real * twiddle_real - imag * twiddle_imag, 11), 16, stats, "twiddle"),
                sat(rne(real * twiddle_imag + imag * twiddle_real, 11), 16, stats, "twiddle"))
    return imag, sat(-real, 16, stats, "minus_j")


def transform(branches, stats=None):
    """Returns the 32 outputs in the order they leave the transform (bit-reversed bins)."""
    data = list(branches)
    for stage in range(1, 6):
        distance = BINS >> stage
        key = f"butterfly{stage}"
        for group in range(0, BINS, 2 * distance):
            for offset in range(distance):
                upper = data[group + offset]
                lower = data[group + offset + distance]
                total = (halve(upper[0] + lower[0], stats, key),
                         halve(upper[1] + lower[1], stats, key))
                difference = (halve(upper[0] - lower[0], stats, key),
                              halve(upper[1] - lower[1], stats, key))
                data[group + offset] = total
                data[group + offset + distance] = rotate(stage, offset, difference, stats)
    return data


def frame_bins(samples, frame, stats=None):
    """Bin values of one input frame, indexed by bin number."""
    outputs = transform(filter_frame(samples, frame, stats), stats)
    bins = [None] * BINS
    for position, value in enumerate(outputs):
        bins[OUTPUT_ORDER[position]] = value
    return bins


# Remap packets

def remap_word(first_bin, delay, fragments, beam, valid=1, kind=1, spare=0):
    """fragments: up to eight (used, drop, length, first_slot)."""
    word = (valid << 135) | (beam << 132) | (kind << 128) | (first_bin << 123) | (delay << 119)
    word |= spare << 96
    for index, (used, drop, length, first_slot) in enumerate(fragments):
        field = (used << 11) | (drop << 10) | (((length - 1) & 31) << 5) | first_slot
        word |= field << (12 * index)
    return word


def is_remap_for(word, beam):
    return (word >> 135) & 1 and (word >> 132) & 7 == beam and (word >> 128) & 15 == 1


def remap_delay(word):
    return (word >> 119) & 15


class Remap:
    """One decoded remap packet: the bins it covers, in order of coverage."""

    def __init__(self, word):
        self.word = word
        self.first_bin = (word >> 123) & 31
        self.delay = (word >> 119) & 15
        self.cover = {}
        next_bin = self.first_bin
        for index in range(8):
            field = (word >> (12 * index)) & 0xFFF
            if not field >> 11:
                continue
            drop = (field >> 10) & 1
            length = ((field >> 5) & 31) + 1
            first_slot = field & 31
            for step in range(length):
                bin_index = (next_bin + step) % BINS
                slot = (first_slot + step) % SLOTS
                self.cover.pop(bin_index, None)
                self.cover[bin_index] = (slot, not drop)
            next_bin = (next_bin + length) % BINS

    def target_slots(self):
        return {slot for slot, enabled in self.cover.values() if enabled}


# Active map, records and queue

class MapState:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slot = list(range(BINS))
        self.delay = [0] * BINS
        self.enable = [True] * BINS
        self.hold = [0] * BINS
        self.bin_record = [0] * BINS
        self.slot_record = [0] * SLOTS

    def copy(self):
        other = MapState()
        for name in ("slot", "delay", "enable", "hold", "bin_record", "slot_record"):
            setattr(other, name, list(getattr(self, name)))
        return other

    def idle(self):
        return not any(self.hold) and not any(self.bin_record) and not any(self.slot_record)

    def apply_batch(self, frame, packets):
        """Copies a batch into the map at the start of input frame `frame`."""
        owner = {}
        for index, packet in enumerate(packets):
            for bin_index in packet.cover:
                owner[bin_index] = index

        # Each packet's start counts every bin it covers and every slot it maps a
        # bin to, also where a later packet of the batch takes over the bin
        starts = []
        for packet in packets:
            record = max([self.bin_record[b] for b in packet.cover] +
                         [self.slot_record[s] for s in packet.target_slots()] + [0])
            starts.append(frame + max(packet.delay, record))

        for index, packet in enumerate(packets):
            for bin_index, (slot, enabled) in packet.cover.items():
                if owner[bin_index] != index:
                    continue
                self.slot[bin_index] = slot
                self.delay[bin_index] = packet.delay
                self.enable[bin_index] = enabled
                self.hold[bin_index] = starts[index] - frame - packet.delay
        return starts

    def end_frame(self, writes):
        self.hold = [max(count - 1, 0) for count in self.hold]
        self.bin_record = [max(count - 1, 0) for count in self.bin_record]
        self.slot_record = [max(count - 1, 0) for count in self.slot_record]
        for bin_index, slot, delay in writes:
            self.bin_record[bin_index] = max(self.bin_record[bin_index], delay)
            self.slot_record[slot] = max(self.slot_record[slot], delay)


def negate(value, stats):
    return (sat(-value[0], 16, stats, "reader"), sat(-value[1], 16, stats, "reader"))


class Epoch:
    """Frames from one aligning strobe to the next reset, slip or end of stimulus.

    samples: list of (i, q) from sample 0 on. batches: {frame: [Remap, ...]}.
    """

    def __init__(self, samples, batches, state, stats=None):
        self.samples = samples
        self.batches = batches
        self.state = state
        self.stats = stats if stats is not None else {}
        self.starts = {}
        self.last_frame = len(samples) // HOP - 1
        self.entries = {}
        self.run()

    def run(self):
        for frame in range(self.last_frame + 1):
            if frame in self.batches:
                self.starts[frame] = self.state.apply_batch(frame, self.batches[frame])

            if frame < FIRST_WRITTEN_FRAME:
                self.state.end_frame([])
                continue

            bins = frame_bins(self.samples, frame, self.stats)
            writes = []
            for bin_index in OUTPUT_ORDER:
                state = self.state
                if not state.enable[bin_index] or state.hold[bin_index]:
                    continue
                slot = state.slot[bin_index]
                delay = state.delay[bin_index]
                tag = bool((slot ^ bin_index) & 1) and bool(frame & 1)
                self.entries[(slot, frame + delay)] = (bins[bin_index], tag)
                writes.append((bin_index, slot, delay))
            self.state.end_frame(writes)

        # Boundaries that still pass after a slip's last input frame apply
        # their batches to the map that the next epoch keeps
        for frame in sorted(self.batches):
            if frame > self.last_frame:
                self.starts[frame] = self.state.apply_batch(frame, self.batches[frame])
                self.state.end_frame([])

    def output_frame(self, frame):
        values = []
        for slot in range(SLOTS):
            entry = self.entries.get((slot, frame))
            if entry is None:
                values.append((0, 0))
            elif entry[1]:
                values.append(negate(entry[0], self.stats))
            else:
                values.append(entry[0])
        return values

    def output_frames(self):
        """Every valid output frame whose inputs are all in the epoch, from frame 16 on."""
        return [self.output_frame(frame) for frame in range(FIRST_VALID_FRAME, self.last_frame + 1)]


# Input alignment

class Alignment:
    """Cycle-level tracker of the sample input's hunt, alignment and slip rules.

    lines: per sample-clock cycle (reset_n, valid, frame, i, q). Returns epochs as
    dicts with the strobe line, the samples, the end line and why it ended, and
    the lines of every slip.
    """

    def __init__(self, lines):
        self.epochs = []
        self.slips = []
        self.resets = []
        in_reset = True
        release_line = None
        hunting = False
        next_line = 0
        count = 0
        current = None

        def close(line, reason):
            if current is not None:
                current["end_line"] = line
                current["reason"] = reason
                self.epochs.append(current)

        for line, (reset_n, valid, frame, sample_i, sample_q) in enumerate(lines):
            if not reset_n:
                if not in_reset:
                    close(line, "reset")
                    current = None
                    self.resets.append(line)
                in_reset = True
                release_line = None
                hunting = False
                continue
            if in_reset:
                if release_line is None:
                    release_line = line
                if line < release_line + 2:
                    continue
                in_reset = False
                hunting = True

            if hunting:
                if valid and frame:
                    current = {"strobe_line": line, "samples": [(sample_i, sample_q)]}
                    hunting = False
                    next_line = line + 2
                    count = 1
                continue

            if line == next_line:
                if not valid:
                    self.slips.append(line)
                    close(line, "slip")
                    current = None
                    hunting = True
                    continue
                strobe_due = count % (2 * HOP) == 0
                if frame and not strobe_due:
                    self.slips.append(line)
                    close(line, "slip")
                    current = {"strobe_line": line, "samples": [(sample_i, sample_q)]}
                    next_line = line + 2
                    count = 1
                    continue
                if strobe_due and not frame:
                    self.slips.append(line)
                    close(line, "slip")
                    current = None
                    hunting = True
                    continue
                current["samples"].append((sample_i, sample_q))
                count += 1
                next_line += 2
            elif valid:
                self.slips.append(line)
                close(line, "slip")
                if frame:
                    current = {"strobe_line": line, "samples": [(sample_i, sample_q)]}
                    next_line = line + 2
                    count = 1
                else:
                    current = None
                    hunting = True

        close(len(lines), "end")
