# ----------------------------------------------------------------------------
# breaks.py : capture breaks, their regions and the length check
# ----------------------------------------------------------------------------

import argparse
import sys

import numpy as np

from model.channelizer import BRANCH_TAPS, CHANNELS, RESAMPLER_TAPS, channelize

REGION_TAGS = 8
HISTORY_TAGS = 512
WINDOW = 65
FRAMES_PER_CYCLE = 5

# A window's decision can come this many samples after the model places it
# (Tukuche-PS Despreader Unit, section 10), so a break marked within them may
# or may not be seen by it.
TIMING_BAND = 48

# Frames before the newest that one output still holds: branch filters over six
# frames, resampler over four channel values
REACH_FRAMES = (BRANCH_TAPS - 1) + (RESAMPLER_TAPS - 1)


def frame_tag(frame):
    """Tag of the output computed in a frame, None for the fifth frame."""
    if frame % FRAMES_PER_CYCLE == FRAMES_PER_CYCLE - 1:
        return None
    return frame - frame // FRAMES_PER_CYCLE


def first_tag(brk):
    """First tag of a break given as a consumed-word index k, or as ("tag", B).

    From k it is the output of the frame that holds word k, or of the next
    frame when that one gives no output."""
    if isinstance(brk, (tuple, list)):
        kind, tag = brk
        if kind != "tag":
            raise ValueError(f"break {brk!r}: only ('tag', B) is taken as a pair")
        return int(tag)
    frame = int(brk) // CHANNELS
    tag = frame_tag(frame)
    return frame_tag(frame + 1) if tag is None else tag

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------


class Regions:
    """Break regions as the despreader's scheduler sees them.

    A break is known to a decision once the newest written sample has reached
    its first tag. The region runs from the first break's tag to seven tags
    after the last break's, a break within one history turn of the last one
    extends it, and it is cleared when the newest sample is a history turn
    after the last break. A break exactly one turn after the last extends the
    region or starts a new one, as the channel of its first sample falls, so
    both are tried."""

    def __init__(self, tags, length=REGION_TAGS):
        self.tags = sorted(int(tag) for tag in tags)
        self.length = length

    def known(self, written, marked=None, edge_extends=True):
        """Region (first, end) at a decision with sample written the newest, or None."""
        marked = written if marked is None else marked
        first = last = None
        for tag in self.tags:
            if tag > marked:
                break
            if last is not None and (tag - last < HISTORY_TAGS
                                     or (tag - last == HISTORY_TAGS and edge_extends)):
                last = tag
            else:
                first = last = tag
        if last is None or written >= last + HISTORY_TAGS:
            return None
        return first, last + self.length

    def meets(self, start, written, marked=None, edge_extends=True):
        region = self.known(written, marked, edge_extends)
        return region is not None and start < region[1] and start + WINDOW - 1 >= region[0]

    def timing(self, start, written):
        """True when the outcome of a window decided at written depends on timing:
        a break marked within the band after it, or a break on the edge of a turn."""
        marks = [written] + [tag for tag in self.tags if written < tag <= written + TIMING_BAND]
        outcomes = {self.meets(start, written, mark, edge) for mark in marks for edge in (True, False)}
        return len(outcomes) > 1

    def spans(self):
        """Every region as (first, end), taking a break on the edge as an extension."""
        result = []
        for tag in self.tags:
            if result and tag - result[-1][2] <= HISTORY_TAGS:
                result[-1][1:] = [tag + self.length, tag]
            else:
                result.append([tag, tag + self.length, tag])
        return [(first, end) for first, end, _ in result]

# ----------------------------------------------------------------------------
# Region length
# ----------------------------------------------------------------------------

OLD, STALE, NEW = 0, 1, 2
KIND_NAMES = {OLD: "old", STALE: "stale", NEW: "new"}
FRAMES_BEFORE = 20
FRAMES_AFTER = 14

# core clocks: output of channel k at frame clock 35 + 2k, slot s popped at 2s
FIRST_OUTPUT = 35
FRAME_CLOCKS = 23
LAST_POP = 14

# Read side release after it enters reset, in core clocks: the 16-clock request,
# the adc_clk synchronizer's two edges (3 to 6 clocks) and two core clocks. The
# range is wider on both sides, up to the bound of the Interface Description,
# section 3.2.
RELEASES = range(19, 31)
# frame starts back to back, up to a slow ADC
FRAME_GAPS = range(FRAME_CLOCKS, FRAME_CLOCKS + 4)
# reset entry after the last frame start, up to an idle channelizer with no output due
RESET_OFFSETS = range(0, 40)
TRIALS = 3


def structural(labels, kind):
    """Tags that hold a word of one kind by the reach of the filters."""
    frames = np.asarray(labels).reshape(-1, CHANNELS)
    held = [bool(np.any(row == kind)) for row in frames]
    tags = set()
    for frame in range(len(held)):
        tag = frame_tag(frame)
        if tag is not None and any(held[max(0, frame - REACH_FRAMES):frame + 1]):
            tags.add(tag)
    return tags


def observed(labels, kind, seed):
    """Tags whose samples change when the words of one kind take other values."""
    labels = np.asarray(labels)
    chosen = labels == kind
    rng = np.random.default_rng(seed)
    tags = set()
    for trial in range(TRIALS):
        base = rng.integers(-512, 512, (2, labels.size))
        other = base.copy()
        if trial == 0:
            base[:, chosen] = 511
            other[:, chosen] = -512
        else:
            other[:, chosen] = rng.integers(-512, 512, (2, int(chosen.sum())))
        first = channelize(base[0], base[1])
        second = channelize(other[0], other[1])
        differ = np.any(first[0] != second[0], axis=0) | np.any(first[1] != second[1], axis=0)
        tags |= {int(tag) for tag in np.nonzero(differ)[0]}
    return tags


class Derivation:
    def __init__(self, length):
        self.length = length
        self.cache = {}
        self.failures = []
        self.worst = (0, None)
        self.groups = {}

    def holders(self, labels):
        key = bytes(np.asarray(labels, np.uint8))
        if key not in self.cache:
            result = {}
            for kind in (OLD, STALE, NEW):
                bound = structural(labels, kind)
                seen = observed(labels, kind, len(self.cache))
                if not seen <= bound:
                    raise RuntimeError(f"{KIND_NAMES[kind]} words reach tags {sorted(seen - bound)} "
                                       f"beyond the filters' reach of {REACH_FRAMES} frames")
                result[kind] = (bound, seen)
            self.cache[key] = result
        return self.cache[key]

    def judge(self, group, scenario, labels, first):
        holders = self.holders(labels)
        last = first + self.length - 1

        # by the filters' reach: old words after the region, stale words outside it,
        # new words before it
        bound = {tag for tag in holders[OLD][0] | holders[STALE][0] if tag > last}
        bound |= {tag for tag in holders[STALE][0] if tag < first}
        bound |= {tag for tag in holders[NEW][0] if tag < first}

        # bit-exact, for the tags that the region needs
        seen = {tag for tag in holders[OLD][1] | holders[STALE][1] if tag >= first}
        span = max(seen) - first + 1 if seen else 0
        count, widest = self.groups.get(group, (0, 0))
        self.groups[group] = (count + 1, max(widest, span))
        if span > self.worst[0]:
            self.worst = (span, f"{group}: {scenario}")
        if bound:
            offsets = ", ".join(f"B{tag - first:+d}" for tag in sorted(bound))
            self.failures.append(f"{group}: {scenario}: tags {offsets} hold words of the wrong side")


def reset_scenarios(derivation):
    """CAPTURE reset entering the read side at each clock after the last frame start."""
    for phase in range(FRAMES_PER_CYCLE):
        last_frame = FRAMES_BEFORE + phase
        for offset in RESET_OFFSETS:
            labels = np.full(CHANNELS * (last_frame + 1 + FRAMES_AFTER), NEW)
            labels[:CHANNELS * (last_frame + 1)] = OLD
            for slot in range(CHANNELS):
                if 2 * slot >= offset and offset <= LAST_POP:
                    labels[CHANNELS * last_frame + slot] = STALE
            stale = int(np.sum(labels == STALE))
            for gap in FRAME_GAPS:
                starts = ((last_frame - 1, -gap), (last_frame, 0))
                for release in RELEASES:
                    outputs = [(start + FIRST_OUTPUT + 2 * channel, frame)
                               for frame, start in starts if frame_tag(frame) is not None
                               for channel in range(CHANNELS)]
                    after = sorted(clock for clock in outputs if clock[0] >= offset + release)
                    if after:
                        frame = after[0][1]
                        if frame < last_frame:
                            source = "frame before"
                        else:
                            source = "frame in progress" if offset < FRAME_CLOCKS else "last frame, idle"
                        first = frame_tag(frame)
                    else:
                        source = "first new frame"
                        first = first_tag(CHANNELS * (last_frame + 1))
                    group = f"reset, {'stale pops' if stale else 'no stale pop'}, B from {source}"
                    scenario = (f"phase {phase}, reset at frame clock {offset}, {stale} stale, "
                                f"frames {gap} clocks apart, release {release} clocks later")
                    derivation.judge(group, scenario, labels, first)


def pause_scenarios(derivation):
    """CAPTURE_EN pause that keeps 0 to 7 old words.

    CAPTURE_EN is set again by a later ring access, 128 ring bits on, so the
    channelizer is idle when capture resumes."""
    for phase in range(FRAMES_PER_CYCLE):
        mixed = FRAMES_BEFORE + phase
        for kept in range(CHANNELS):
            labels = np.full(CHANNELS * (mixed + 1 + FRAMES_AFTER), NEW)
            labels[:CHANNELS * mixed + kept] = OLD
            first = first_tag(CHANNELS * mixed + kept)
            derivation.judge("pause", f"phase {phase}, {kept} old words kept", labels, first)


def check(length):
    derivation = Derivation(length)
    reset_scenarios(derivation)
    pause_scenarios(derivation)
    for group, (count, widest) in sorted(derivation.groups.items()):
        print(f"{group:52} {count:6} cases, old or stale words in up to {widest} tags from B")
    span, scenario = derivation.worst
    print(f"worst case: {span} tags ({scenario})")
    for line in derivation.failures[:20]:
        print(f"  {line}")
    failed = False
    if derivation.failures:
        print(f"FAIL: {len(derivation.failures)} cases break a region of {length} tags")
        failed = True
    if span < length:
        print(f"FAIL: no case needs all {length} tags of the region")
        failed = True
    if not failed:
        print(f"region of {length} tags holds in every case")
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the break region's length against the channelizer")
    parser.add_argument("--check", action="store_true", help="run every break phase")
    parser.add_argument("--region", type=int, default=REGION_TAGS, help="region length in tags")
    args = parser.parse_args(argv)
    if not args.check:
        parser.error("nothing to do without --check")
    return check(args.region)


if __name__ == "__main__":
    sys.exit(main())
