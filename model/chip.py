# ----------------------------------------------------------------------------
# chip.py : end-to-end chain from ADC words to port bytes
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from model.breaks import Regions, first_tag
from model.channelizer import channelize as channelize_samples
from model.despreader import Despreader
from model.frames import unpack_words
from model.search import Search

CHANNELS = 8
DETECT, PHR, DATA, END = 1, 2, 3, 4

# A window takes at least 90 clocks, three samples of its channel, from its
# last sample to its decision (Tukuche-PS Despreader Unit, section 10), so a
# detection that arrives sooner after the window's end is always applied first.
DECISION_SAMPLES = 3
RECORD_NAMES = {DETECT: "DETECT", PHR: "PHR", DATA: "DATA", END: "END"}
RECORD_LENGTHS = {DETECT: 6, PHR: 2, DATA: 2, END: 2}


@dataclass
class Settings:
    """Search and despreader registers that a case programs."""
    dwell: int = 4
    shift: int = 2
    floor: int = 0x0800
    ratio: int = 0x28
    channel_mask: int = 0xFF
    lanes: int = 3

    @property
    def bins(self):
        return 7 if self.lanes == 2 else 8


@dataclass
class ChipResult:
    chan_i: np.ndarray
    chan_q: np.ndarray
    detections: list
    records: list
    hypotheses: int
    ignored: int
    false_alarms: int
    frames_done: int
    streams: dict = field(default_factory=dict)
    break_tags: list = field(default_factory=list)
    regions: list = field(default_factory=list)
    broken: list = field(default_factory=list)
    timing: list = field(default_factory=list)

    def detections_per_channel(self):
        counts = [0] * CHANNELS
        for detection in self.detections:
            counts[detection.channel] += 1
        return counts

# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------


def channelize(words):
    adc_i, adc_q = unpack_words(words)
    return channelize_samples(adc_i, adc_q)


def run_samples(chan_i, chan_q, settings, breaks=()):
    """Search and despreader on channel samples.

    breaks holds the capture breaks, each a consumed-word index k (words[k] is
    the first word after it) or ("tag", B) with its first tag B."""
    tags = sorted(first_tag(brk) for brk in breaks)
    regions = Regions(tags) if tags else None
    search = Search(lanes=settings.lanes, dwell=settings.dwell, shift=settings.shift,
                    floor=settings.floor, ratio=settings.ratio, channel_mask=settings.channel_mask)
    detections, hypotheses = search.run(chan_i, chan_q)
    despreader = Despreader(channel_mask=settings.channel_mask, regions=regions)
    records = despreader.run(chan_i, chan_q, detections, near=DECISION_SAMPLES, drain=True)
    return ChipResult(chan_i, chan_q, detections, records, hypotheses,
                      despreader.ignored, despreader.false_alarms, despreader.frames,
                      port_streams(records), tags, regions.spans() if regions else [],
                      despreader.broken, despreader.timing)


def run(words, settings, breaks=()):
    """The chain on the ADC words in the order the channelizer took them."""
    chan_i, chan_q = channelize(words)
    return run_samples(chan_i, chan_q, settings, breaks)

# ----------------------------------------------------------------------------
# Output port
# ----------------------------------------------------------------------------


def record_bytes(record):
    channel, kind, payload = record
    data = bytes([(kind << 4) | channel]) + bytes(payload)
    if len(data) != RECORD_LENGTHS[kind]:
        raise ValueError(f"{RECORD_NAMES[kind]} record of {len(data)} bytes on channel {channel}")
    return data


def port_streams(records):
    """Records as the output port sends them, per channel, in order."""
    streams = {channel: [] for channel in range(CHANNELS)}
    for record in records:
        streams[record[0]].append(record_bytes(record))
    return streams


def decoded_frames(records):
    """Frames rebuilt from PHR, DATA and END records: (channel, phr, psdu, done)."""
    open_frames = {}
    frames = []
    for channel, kind, payload in records:
        if kind == PHR:
            open_frames[channel] = [payload[0], bytearray()]
        elif kind == DATA and channel in open_frames:
            open_frames[channel][1].append(payload[0])
        elif kind == END and channel in open_frames:
            phr, psdu = open_frames.pop(channel)
            frames.append((channel, phr, bytes(psdu), payload[0] == 1))
    for channel, (phr, psdu) in open_frames.items():
        frames.append((channel, phr, bytes(psdu), False))
    return frames
