"""Beat-level reference model of Tauranga-DRE, bit-exact with the specification.

The analysis stream is run first and leaves one frame slot per analysis frame, holding the frame's configuration,
window and background, while the histogram folds update the per-stream state. The equalization stream is then
matched with the slots in order. The block's sequencing makes its output depend only on the order of the beats
on each input, so no cycle timing is modelled.
"""

from dataclasses import dataclass, field

MAX16 = 0xFFFF
MAX32 = 0xFFFFFFFF
STREAMS = 4
BINS = 256
BAND_LINES = 32
DROPPED_MAX = 255

# register addresses
WIDTH_ADDRESS = 0x00
HEIGHT_ADDRESS = 0x01
HIST_SHIFT_ADDRESS = 0x02
PCT_SHIFT_ADDRESS = 0x03
PCT_LOW_ADDRESS = 0x04
PCT_HIGH_ADDRESS = 0x05
SEG_START_BASE = 0x40
SEG_SLOPE_BASE = 0x80
SEG_OFFSET_BASE = 0xC0

# trailer flags, as placed in T0
EQU_SHORT = 1 << 16
ANA_SHORT = 1 << 17
EQU_TID = 1 << 18
EQU_START = 1 << 19
EQU_LINE = 1 << 20
ANA_LINE = 1 << 21
CFG_IGNORED = 1 << 22

# full-range window of a stream before its first fold
RESET_LOW = 0
RESET_GAIN = 256


@dataclass(frozen=True)
class AnalysisBeat:
    data: int
    tid: int = 0
    last: bool = False
    config: bool = False
    start: bool = False
    idle: int = 0


@dataclass(frozen=True)
class EqualizationBeat:
    data: int
    tid: int = 0
    last: bool = False
    start: bool = False
    idle: int = 0
    gate: int = 0


@dataclass(frozen=True)
class OutputBeat:
    data: int
    tid: int
    last: bool = False
    trailer: bool = False
    start: bool = False


# arithmetic helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def rounding_term(shift):
    return 1 << (shift - 1) if shift > 0 else 0


def recursive_step(state, target, shift):
    """One step of state += (target - state + rnd(shift)) >>> shift."""
    return state + ((target - state + rounding_term(shift)) >> shift)


# configuration

@dataclass(frozen=True)
class FrameSettings:
    """Configuration copied into a frame slot at its analysis start."""
    width: int
    height: int
    hist_shift: int
    pct_shift: int
    pct_low: int
    pct_high: int
    seg_start: tuple
    seg_slope: tuple
    seg_offset: tuple

    @property
    def coarse_width(self):
        return self.width // 32

    @property
    def coarse_height(self):
        return self.height // 32

    @property
    def beats_per_line(self):
        return self.width // 2


class Configuration:
    """Pending register set written by configuration beats."""

    def __init__(self, num_segments=32):
        self.num_segments = num_segments
        self.registers = {
            WIDTH_ADDRESS: 2048,
            HEIGHT_ADDRESS: 2048,
            HIST_SHIFT_ADDRESS: 3,
            PCT_SHIFT_ADDRESS: 2,
            PCT_LOW_ADDRESS: 655,
            PCT_HIGH_ADDRESS: 64881,
        }
        for base in (SEG_START_BASE, SEG_SLOPE_BASE, SEG_OFFSET_BASE):
            for index in range(num_segments):
                self.registers[base + index] = 0

    def write(self, word):
        """Write one register; False when the address is unlisted and nothing was written."""
        address = (word >> 16) & 0xFF
        value = word & MAX16
        # unlisted addresses and segments past NUM_SEGMENTS are absent from the map
        if address not in self.registers:
            return False
        self.registers[address] = value
        return True

    def snapshot(self):
        registers = self.registers
        segments = range(self.num_segments)
        return FrameSettings(
            width=64 * clamp((registers[WIDTH_ADDRESS] >> 6) & 0x3F, 1, 32),
            height=32 * clamp((registers[HEIGHT_ADDRESS] >> 5) & 0x7F, 1, 64),
            hist_shift=registers[HIST_SHIFT_ADDRESS] & 0xF,
            pct_shift=registers[PCT_SHIFT_ADDRESS] & 0xF,
            pct_low=registers[PCT_LOW_ADDRESS],
            pct_high=registers[PCT_HIGH_ADDRESS],
            seg_start=tuple(registers[SEG_START_BASE + i] for i in segments),
            seg_slope=tuple(signed16(registers[SEG_SLOPE_BASE + i]) for i in segments),
            seg_offset=tuple(signed16(registers[SEG_OFFSET_BASE + i]) for i in segments),
        )


def config_word(address, value):
    """Data word of a configuration beat."""
    return ((address & 0xFF) << 16) | (value & MAX16)


# pyramid and box filter

def halve_rows(rows):
    """One pyramid level: rounded horizontal pair average, then rounded vertical pair average."""
    horizontal = [[(row[2 * c] + row[2 * c + 1] + 1) >> 1 for c in range(len(row) // 2)] for row in rows]
    return [[(upper + lower + 1) >> 1 for upper, lower in zip(horizontal[2 * r], horizontal[2 * r + 1])]
            for r in range(len(horizontal) // 2)]


def coarse_row(band):
    """Reduce one band of 32 pixel lines to its row of coarse samples."""
    rows = band
    for _ in range(5):
        rows = halve_rows(rows)
    return rows[0]


def box_filter(grid):
    """One 5x5 box-filter pass with edge clamping."""
    height = len(grid)
    width = len(grid[0])
    result = []
    for r in range(height):
        source_rows = [grid[clamp(r + dr, 0, height - 1)] for dr in range(-2, 3)]
        column_sums = [sum(row[c] for row in source_rows) for c in range(width)]
        result_row = []
        for c in range(width):
            total = sum(column_sums[clamp(c + dc, 0, width - 1)] for dc in range(-2, 3))
            result_row.append(min(MAX16, (total * 41943 + (1 << 19)) >> 20))
        result.append(result_row)
    return result


def background_from_coarse(coarse_rows, coarse_width):
    """Background of a frame from its completed bands; with none it is one row of zeros."""
    if not coarse_rows:
        coarse_rows = [[0] * coarse_width]
    return box_filter(box_filter(coarse_rows))


# histogram fold

@dataclass
class StreamState:
    valid: bool = False
    histogram: list = field(default_factory=lambda: [0] * BINS)
    plo: int = 0
    phi: int = MAX16
    low: int = RESET_LOW
    gain: int = RESET_GAIN


def percentile_bin(histogram, threshold):
    running = 0
    for index, count in enumerate(histogram):
        running += count
        if running >= threshold:
            return index
    return BINS - 1


def window_gain(plo, phi):
    span = phi - plo
    if span <= 0:
        span = 1
    return min(MAX16, (16773120 + (span >> 1)) // span)


def fold(stream, even_counts, odd_counts, settings):
    """Fold one frame's bin counts into its stream's recursive histogram, percentiles and window."""
    counts = [min(MAX32, even + odd) for even, odd in zip(even_counts, odd_counts)]
    if stream.valid:
        stream.histogram = [recursive_step(old, new, settings.hist_shift)
                            for old, new in zip(stream.histogram, counts)]
    else:
        stream.histogram = counts

    total = min(MAX32, sum(stream.histogram))
    threshold_low = (total * settings.pct_low + (1 << 15)) >> 16
    threshold_high = (total * settings.pct_high + (1 << 15)) >> 16
    plo = 256 * percentile_bin(stream.histogram, threshold_low)
    phi = 256 * percentile_bin(stream.histogram, threshold_high) + 255

    if stream.valid:
        stream.plo = recursive_step(stream.plo, plo, settings.pct_shift)
        stream.phi = recursive_step(stream.phi, phi, settings.pct_shift)
    else:
        stream.plo = plo
        stream.phi = phi
    stream.low = stream.plo
    stream.gain = window_gain(stream.plo, stream.phi)
    stream.valid = True


# equalization arithmetic

def interpolation_axis(position, samples):
    """Lower sample, upper sample and 6-bit weight along one axis."""
    t = 2 * position - 31
    if t < 0:
        lower, weight = 0, 0
    else:
        lower, weight = t >> 6, t & 63
    if lower >= samples - 1:
        lower, weight = samples - 1, 0
    return lower, min(lower + 1, samples - 1), weight


def interpolate_background(background, x, y):
    j0, j1, fx = interpolation_axis(x, len(background[0]))
    i0, i1, fy = interpolation_axis(y, len(background))
    top = background[i0][j0] * (64 - fx) + background[i0][j1] * fx
    bottom = background[i1][j0] * (64 - fx) + background[i1][j1] * fx
    return (top * (64 - fy) + bottom * fy + 2048) >> 12


def select_segment(level, starts):
    """Highest segment from 1 up whose start is at most the level, else segment 0."""
    chosen = 0
    for index in range(1, len(starts)):
        if starts[index] <= level:
            chosen = index
    return chosen


def apply_curve(pixel, level, settings, segment=None):
    if segment is None:
        segment = select_segment(level, settings.seg_start)
    distance = level - settings.seg_start[segment]
    correction = (settings.seg_slope[segment] * distance + 128) >> 8
    return clamp(pixel + settings.seg_offset[segment] + correction, 0, MAX16)


def apply_window(pixel, low, gain):
    return min(4095, (max(0, pixel - low) * gain + 2048) >> 12)


# analysis pass

@dataclass
class FrameSlot:
    """What the analysis of one frame leaves for its equalization."""
    number: int
    stream: int
    settings: FrameSettings
    low: int
    gain: int
    background: list
    flags: int
    ana_dropped: int
    end_count: int
    segment_cache: dict = field(default_factory=dict)

    def segment(self, level):
        cached = self.segment_cache.get(level)
        if cached is None:
            cached = select_segment(level, self.settings.seg_start)
            self.segment_cache[level] = cached
        return cached


class AnalysisFrame:
    def __init__(self, number, stream, settings, low, gain, dropped, ignored):
        self.number = number
        self.stream = stream
        self.settings = settings
        self.low = low
        self.gain = gain
        self.dropped = dropped
        self.flags = CFG_IGNORED if ignored else 0
        self.line = 0
        self.column = 0
        self.row = []
        self.band = []
        self.coarse_rows = []
        self.even_counts = [0] * BINS
        self.odd_counts = [0] * BINS
        self.complete = False

    def add(self, beat):
        even = beat.data & MAX16
        odd = (beat.data >> 16) & MAX16
        self.even_counts[even >> 8] = min(MAX32, self.even_counts[even >> 8] + 1)
        self.odd_counts[odd >> 8] = min(MAX32, self.odd_counts[odd >> 8] + 1)
        self.row += (even, odd)

        line_end = self.column == self.settings.beats_per_line - 1
        if beat.last != line_end:
            self.flags |= ANA_LINE
        if not line_end:
            self.column += 1
            return

        # line end
        self.column = 0
        self.band.append(self.row)
        self.row = []
        if len(self.band) == BAND_LINES:
            self.coarse_rows.append(coarse_row(self.band))
            self.band = []
        self.line += 1
        if self.line == self.settings.height:
            self.complete = True


class AnalysisPass:
    """Configuration, framing, background and histogram folds of the analysis stream."""

    def __init__(self, num_segments=32):
        self.pending = Configuration(num_segments)
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.slots = []
        self.frame = None
        self.dropped = 0
        self.ignored = False
        self.accepted = 0

    def accept(self, beat):
        self.accepted += 1
        if beat.config:
            if not self.pending.write(beat.data):
                self.ignored = True
            return

        if beat.start:
            if self.frame is not None:
                self.finish(short=True)
            self.open(beat)
        elif self.frame is None:
            self.dropped += 1
            return

        self.frame.add(beat)
        if self.frame.complete:
            self.finish(short=False)

    def open(self, beat):
        stream = self.streams[beat.tid & 3]
        self.frame = AnalysisFrame(len(self.slots), beat.tid & 3, self.pending.snapshot(),
                                   stream.low, stream.gain, min(DROPPED_MAX, self.dropped), self.ignored)
        self.dropped = 0
        self.ignored = False

    def finish(self, short):
        frame = self.frame
        background = background_from_coarse(frame.coarse_rows, frame.settings.coarse_width)
        fold(self.streams[frame.stream], frame.even_counts, frame.odd_counts, frame.settings)
        flags = frame.flags | (ANA_SHORT if short else 0)
        # a start that closes a frame is counted in the frame's end, so the gate waits for it
        self.slots.append(FrameSlot(frame.number, frame.stream, frame.settings, frame.low, frame.gain,
                                    background, flags, frame.dropped, self.accepted))
        self.frame = None


# equalization pass

class EqualizationFrame:
    def __init__(self, slot, tid):
        self.slot = slot
        self.tid = tid
        self.flags = slot.flags | (EQU_TID if tid != slot.stream else 0)
        self.line = 0
        self.column = 0
        self.first = True


def trailer_beats(slot, flags, equ_dropped, tid):
    """The four trailer beats T0 to T3."""
    words = [
        flags | (slot.number & MAX16),
        (min(DROPPED_MAX, slot.ana_dropped) << 8) | min(DROPPED_MAX, equ_dropped),
        slot.low,
        slot.gain,
    ]
    return [OutputBeat(word, tid, last=(index == 3), trailer=True) for index, word in enumerate(words)]


class EqualizationPass:
    """Framing of the equalization stream and the per-pixel datapath."""

    def __init__(self, slots):
        self.slots = slots
        self.frame = None
        self.started = 0
        self.dropped = 0
        self.output = []

    def accept(self, beat):
        frame = self.frame
        at_line_start = frame is None or frame.column == 0

        if beat.start and at_line_start:
            if frame is not None:
                self.close(EQU_SHORT)
            frame = self.open(beat)
        elif frame is None:
            self.dropped += 1
            return
        elif beat.start:
            frame.flags |= EQU_START

        self.pixel_beat(frame, beat)

    def open(self, beat):
        if self.started >= len(self.slots):
            raise ValueError(f"equalization start {self.started} has no analysis frame")
        # the start beat's tid is the frame's tid for its pixel and trailer beats, and later beats' tid is ignored
        self.frame = EqualizationFrame(self.slots[self.started], beat.tid & 3)
        self.started += 1
        return self.frame

    def close(self, extra_flags=0):
        frame = self.frame
        self.output += trailer_beats(frame.slot, frame.flags | extra_flags, self.dropped, frame.tid)
        self.dropped = 0
        self.frame = None

    def pixel_beat(self, frame, beat):
        slot = frame.slot
        settings = slot.settings
        x = 2 * frame.column
        y = frame.line
        lanes = []
        for lane, pixel in enumerate((beat.data & MAX16, (beat.data >> 16) & MAX16)):
            level = interpolate_background(slot.background, x + lane, y)
            curved = apply_curve(pixel, level, settings, slot.segment(level))
            lanes.append(apply_window(curved, slot.low, slot.gain))

        line_end = frame.column == settings.beats_per_line - 1
        if beat.last != line_end:
            frame.flags |= EQU_LINE
        self.output.append(OutputBeat(lanes[0] | (lanes[1] << 12), frame.tid, last=line_end,
                                      start=frame.first))
        frame.first = False

        if not line_end:
            frame.column += 1
            return
        # a frame keeps its configured height even when its analysis frame was short
        frame.column = 0
        frame.line += 1
        if frame.line == settings.height:
            self.close()


def run(ana_beats, equ_beats, num_segments=32):
    """Output beats of the block for the given input beats, in order."""
    analysis = AnalysisPass(num_segments)
    for beat in ana_beats:
        analysis.accept(beat)
    equalization = EqualizationPass(analysis.slots)
    for beat in equ_beats:
        equalization.accept(beat)
    return equalization.output
