# ----------------------------------------------------------------------------
# despreader.py : bit-exact reference of the despreader
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import oqpsk

CHANNELS = 8
HISTORY = 512
WINDOW = 65
SYMBOL_SAMPLES = 64
LAG_LIMIT = 384
SFD_SYMBOLS = 12
TRACK_VOTES = 2

IDLE, SEARCH, FRAME = 0, 1, 2
DETECT, PHR, DATA, END = 1, 2, 3, 4

# bin phase step per chip on the 11.25 degree grid, bins -175 .. +175 kHz
BIN_STEP = (-3, -2, -1, 0, 0, 1, 2, 3)

Record = namedtuple("Record", "channel type payload")

# ----------------------------------------------------------------------------
# Chip detection
# ----------------------------------------------------------------------------


def to_signed(value, bits=8):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def phase_sector(i, q):
    """Phase of one sample as a sector 0..31 of 11.25 degrees."""
    x = abs(i)
    y = abs(q)
    upper = y >= x
    low = x if upper else y
    high = y if upper else x
    fine = int(5 * low >= high) + int(5 * low >= 2 * high) + int(3 * low >= 2 * high)
    octant = 7 - fine if upper else fine
    if i >= 0 and q >= 0:
        return octant
    if i < 0 and q >= 0:
        return 15 - octant
    if i < 0:
        return 16 + octant
    return 31 - octant


def chip_bit(sector, previous, step):
    """Hard differential chip: 1 when the rotated phase change is positive."""
    return 1 if ((sector - previous - step) & 31) < 16 else 0


REFERENCE = [oqpsk.differential_reference(s) for s in range(16)]


def agreements(chips, symbol):
    return sum(1 for a, b in zip(chips, REFERENCE[symbol]) if a == b)


def decide(chips):
    """Best symbol and its agreement count; ties go to the lower symbol."""
    best_symbol = 0
    best_value = -1
    for symbol in range(16):
        value = agreements(chips, symbol)
        if value > best_value:
            best_symbol = symbol
            best_value = value
    return best_symbol, best_value


def despread_window(samples_i, samples_q, start, step):
    """Decide the symbol whose window begins at sample start.

    Returns (symbol, early, punctual, late) agreement counts. The window holds
    samples start .. start + 64. Chip k of the punctual stream is at start + 1 + 2k,
    the early stream one sample before and the late one one sample after."""
    sectors = [phase_sector(samples_i[start + j], samples_q[start + j]) for j in range(WINDOW)]
    hard = [None, None] + [chip_bit(sectors[j], sectors[j - 2], step) for j in range(2, WINDOW)]
    early = [hard[2 * k] for k in range(1, 32)]
    punctual = [hard[2 * k + 1] for k in range(1, 32)]
    late = [hard[2 * k + 2] for k in range(1, 32)]
    symbol, value = decide(punctual)
    return symbol, agreements(early, symbol), value, agreements(late, symbol)


def timing_vote(early, punctual, late):
    if late > punctual and late > early:
        return 1
    if early > punctual and early > late:
        return -1
    return 0

# ----------------------------------------------------------------------------
# Contexts
# ----------------------------------------------------------------------------


class Context:
    def __init__(self, channel):
        self.channel = channel
        self.state = IDLE
        self.start = 0
        self.bin = 0
        self.peak = 0
        self.count = 0
        self.seven = False
        self.track = 0
        self.nibble = None
        self.phr = None
        self.remaining = 0
        self.since = 0

    def begin(self, detection):
        self.state = SEARCH
        self.start = detection.n + 1
        self.bin = detection.bin
        self.peak = detection.peak
        self.count = 0
        self.seven = False
        self.track = 0
        self.nibble = None
        self.phr = None
        self.remaining = 0

    def update_timing(self, vote):
        if vote == 0:
            return 0
        if self.track * vote < 0:
            self.track = 0
        self.track += vote
        if abs(self.track) >= TRACK_VOTES:
            self.track = 0
            return vote
        return 0


class Despreader:
    """Eight despreader contexts driven by channel samples and detections.

    A detection arrives when a given sample is the newest one written (odd, as
    the history writes words). Without an arrival from the caller or from the
    detection itself, the sample that ends the peak's dwell symbol is taken
    (n - n % 64 + 63). A window is decided as soon as its last sample is
    written, and before a detection or reset that arrives at that sample.
    Resets are given as arrival samples too.

    With regions (model.breaks.Regions), a window that holds a sample of a
    break region known at its decision abandons its context instead of being
    decided. A window is decided when its last sample is written, or when its
    context starts if that is later.

    Two options move a detection ahead of a window of its own channel. With
    near, a detection is applied before every window of its channel that
    ended fewer than near samples before it arrived. A detection listed in
    before is applied before every window of its channel that ended up to
    band samples before it arrived. With drain, zero samples follow the last
    one until every context is idle, as the chip's quiet input gives.

    After a run, ignored, false_alarms and frames count the status pulses,
    states holds the final state of every context, drained the zero samples
    added, and symbols lists every window as (channel, start, symbol, early,
    punctual, late, detections applied before it). With regions, broken lists
    the windows abandoned at a break and timing those whose outcome depends on
    when the chip decides them, both as (channel, start, newest written sample
    at the decision)."""

    def __init__(self, channel_mask=0xFF, enable=True, regions=None):
        self.channel_mask = channel_mask
        self.enable = enable
        self.regions = regions
        self.ignored = 0
        self.false_alarms = 0
        self.frames = 0
        self.symbols = []
        self.broken = []
        self.timing = []

    def run(self, chan_i, chan_q, detections, arrivals=None, resets=(), near=0, before=(), band=0,
            drain=False):
        chan_i = [[to_signed(int(v)) for v in row] for row in chan_i]
        chan_q = [[to_signed(int(v)) for v in row] for row in chan_q]
        length = len(chan_i[0])
        last_written = length - 1 if (length - 1) % 2 == 1 else length - 2
        if arrivals is None:
            arrivals = [getattr(d, "arrival", None) for d in detections]
        arrivals = [d.n - d.n % SYMBOL_SAMPLES + SYMBOL_SAMPLES - 1 if a is None else a
                    for d, a in zip(detections, arrivals)]
        # a reset at sample r comes before a detection arriving at r
        events = sorted([(r, 0, None) for r in resets]
                        + [(a, 1, k) for k, a in enumerate(arrivals)])
        # every detection of one arrival holds back its own channel's windows
        leads = {}
        for k, a in enumerate(arrivals):
            leads[(a, detections[k].channel)] = band + 1 if k in before else near

        contexts = [Context(c) for c in range(CHANNELS)]
        records = []
        self.events = 0
        for written, kind, k in events:
            limits = [written - leads.get((written, c), 0) for c in range(CHANNELS)]
            self._advance(contexts, chan_i, chan_q, limits, records)
            if kind == 0:
                contexts = [Context(c) for c in range(CHANNELS)]
            else:
                self._detect(contexts, detections[k], written, records)
                self.events += 1
        self._advance(contexts, chan_i, chan_q, [last_written] * CHANNELS, records)

        # quiet input after the last sample
        self.drained = 0
        while drain and any(context.state != IDLE for context in contexts):
            for row in chan_i + chan_q:
                row.extend([0] * HISTORY)
            self.drained += HISTORY
            self._advance(contexts, chan_i, chan_q, [last_written + self.drained] * CHANNELS, records)
        self.states = [context.state for context in contexts]
        return records

    def _detect(self, contexts, detection, written, records):
        context = contexts[detection.channel]
        if not (self.enable and (self.channel_mask >> detection.channel) & 1):
            return
        accept = (context.state == IDLE
                  or (context.state == SEARCH and detection.peak > context.peak))
        if not accept:
            self.ignored += 1
            return
        context.begin(detection)
        context.since = written
        tag = detection.n % HISTORY
        records.append(Record(detection.channel, DETECT,
                              bytes([detection.bin & 7, tag >> 8, tag & 0xFF,
                                     (detection.peak >> 8) & 0xFF, detection.peak & 0xFF])))
        if written - (context.start + WINDOW - 1) > LAG_LIMIT:
            self._abandon(context, records)

    def _abandon(self, context, records):
        if context.state == SEARCH:
            self.false_alarms += 1
        else:
            records.append(Record(context.channel, END, bytes([0])))
        context.state = IDLE

    def _advance(self, contexts, chan_i, chan_q, limits, records):
        for context, written in zip(contexts, limits):
            while context.state != IDLE and context.start + WINDOW - 1 <= written:
                self._symbol(context, chan_i[context.channel], chan_q[context.channel], records)

    def _symbol(self, context, samples_i, samples_q, records):
        if self.regions is not None:
            # the history writes words, so the newest written sample is odd
            decided = max((context.start + WINDOW - 1) | 1, context.since)
            window = (context.channel, context.start, decided)
            if self.regions.timing(context.start, decided):
                self.timing.append(window)
            if self.regions.meets(context.start, decided):
                self.broken.append(window)
                self._abandon(context, records)
                return

        step = BIN_STEP[context.bin]
        symbol, early, punctual, late = despread_window(samples_i, samples_q, context.start, step)
        self.symbols.append((context.channel, context.start, symbol, early, punctual, late, self.events))
        context.start += SYMBOL_SAMPLES + context.update_timing(timing_vote(early, punctual, late))

        if context.state == SEARCH:
            context.count += 1
            if symbol == 0xA and context.seven:
                context.state = FRAME
            elif symbol not in (0x0, 0x7, 0xA) or context.count == SFD_SYMBOLS:
                self.false_alarms += 1
                context.state = IDLE
            else:
                context.seven = symbol == 0x7
            return

        if context.nibble is None:
            context.nibble = symbol
            return
        octet = context.nibble | (symbol << 4)
        context.nibble = None
        if context.phr is None:
            context.phr = octet
            context.remaining = octet & 0x7F
            records.append(Record(context.channel, PHR, bytes([octet])))
        else:
            context.remaining -= 1
            records.append(Record(context.channel, DATA, bytes([octet])))
        if context.remaining == 0:
            records.append(Record(context.channel, END, bytes([1])))
            self.frames += 1
            context.state = IDLE
