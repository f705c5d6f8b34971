# ----------------------------------------------------------------------------
# search.py : reference model of the search partition
# ----------------------------------------------------------------------------
"""Bit-exact reference of the search partition (windows, lanes, accumulators,
peak detection) and of its task schedule.

Run as ``python3 -m model.search`` to print the bin loss table and the worst
task waits quoted in the search partition datasheet.
"""

from collections import deque, namedtuple

import numpy as np

# correlator constants
CHIPS_SYMBOL0 = "11011001110000110101001000101110"
BIN_OFFSETS_HZ = (-175e3, -125e3, -75e3, -25e3, 25e3, 75e3, 125e3, 175e3)
CHIP_PERIOD_S = 0.5e-6
COEF_AMPLITUDE = 15
FIELD_MAX = 0xFFFF
SYMBOL_SAMPLES = 64

Detection = namedtuple("Detection", "channel tag bin peak mean n")


def bins_for(lanes):
    return 7 if lanes == 2 else 8


def chip_signs():
    return np.array([1 if c == "1" else -1 for c in CHIPS_SYMBOL0], dtype=np.int64)


def coefficients(bins=8):
    """Rows (ca0, cb0, ca1, cb1) per bin: pair a at +-1.5, pair b at +-0.5
    partial-sum steps of 4 chips from the centre of a half."""
    step = 4 * CHIP_PERIOD_S
    rows = []
    for f in BIN_OFFSETS_HZ[:bins]:
        row = []
        for u in (1.5, 0.5):
            phi = 2 * np.pi * f * u * step
            row.append(int(np.floor(COEF_AMPLITUDE * np.cos(phi) + 0.5)))
            row.append(int(np.floor(COEF_AMPLITUDE * np.sin(phi) + 0.5)))
        rows.append(tuple(row))
    return rows


def reduce_samples(x, shift):
    """8-bit sample to 4-bit window sample: arithmetic shift, then saturate."""
    shift = min(int(shift), 4)
    return np.clip(np.asarray(x, dtype=np.int64) >> shift, -8, 7)


def partial_sums(ri, rq):
    """Complex 4-chip partial sums P[j] (j = 0..7) for every sample index n.

    Chip k of a task at n sits at window position 2*(31 - k), sample n - 62 + 2k.
    Samples before index 0 are zero (windows are cleared by reset).
    """
    n_samples = len(ri)
    pad = 62
    xi = np.concatenate([np.zeros(pad, np.int64), ri])
    xq = np.concatenate([np.zeros(pad, np.int64), rq])
    s = chip_signs()
    p_re = np.zeros((8, n_samples), np.int64)
    p_im = np.zeros((8, n_samples), np.int64)
    for k in range(32):
        ci = xi[2 * k: 2 * k + n_samples]
        cq = xq[2 * k: 2 * k + n_samples]
        if k % 2 == 0:
            re, im = s[k] * ci, s[k] * cq
        else:
            re, im = s[k] * cq, -s[k] * ci
        p_re[k // 4] += re
        p_im[k // 4] += im
    return p_re, p_im


def magnitude(re, im):
    a = np.abs(re)
    b = np.abs(im)
    big = np.maximum(a, b)
    small = np.minimum(a, b)
    return big + (small >> 2) + (small >> 3)


def metrics(ri, rq, bins=8):
    """Metric of every (n, bin) of one channel, shape (N, bins)."""
    p_re, p_im = partial_sums(ri, rq)
    out = np.zeros((len(ri), bins), np.int64)
    for b, (ca0, cb0, ca1, cb1) in enumerate(coefficients(bins)):
        total = np.zeros(len(ri), np.int64)
        for h in range(2):
            j = 4 * h
            sar, sai = p_re[j] + p_re[j + 3], p_im[j] + p_im[j + 3]
            dar, dai = p_re[j] - p_re[j + 3], p_im[j] - p_im[j + 3]
            sbr, sbi = p_re[j + 1] + p_re[j + 2], p_im[j + 1] + p_im[j + 2]
            dbr, dbi = p_re[j + 1] - p_re[j + 2], p_im[j + 1] - p_im[j + 2]
            zr = ca0 * sar - cb0 * dai + ca1 * sbr - cb1 * dbi
            zi = ca0 * sai + cb0 * dar + ca1 * sbi + cb1 * dbr
            total += magnitude(zr, zi)
        out[:, b] = total
    return out


def dwell_mean(total, bins):
    if bins == 8:
        return total >> 9
    return (total * 73) >> 15


def first_dwell(first):
    """Start of the first dwell after a reset, from the first sample index of
    each channel after it."""
    return -(-int(first[0]) // SYMBOL_SAMPLES) * SYMBOL_SAMPLES


class Search:
    def __init__(self, lanes=3, dwell=4, shift=2, floor=0, ratio=0x40,
                 channel_mask=0xFF):
        self.lanes = lanes
        self.bins = bins_for(lanes)
        self.dwell = dwell
        self.shift = shift
        self.floor = floor
        self.ratio = ratio
        self.channel_mask = channel_mask

    def run(self, chan_i, chan_q, first=0):
        """Detections in the order the partition raises them, and the number
        of hypotheses evaluated. Column n is sample index n (tag n mod 512).
        The partition leaves reset, enabled, just before sample first of each
        channel: an index, or one per channel where the reset ends inside a
        tag's sample group. Its windows hold zeros before that sample. The
        first dwell starts at the first symbol boundary whose channel 0
        sample arrives after the reset, because channel 0 opens every group
        and a later channel of a boundary tag is never taken as a boundary."""
        chan_i = np.array(chan_i, dtype=np.int64)
        chan_q = np.array(chan_q, dtype=np.int64)
        first = [int(f) for f in np.broadcast_to(np.asarray(first, dtype=np.int64), (8,))]
        for c in range(8):
            chan_i[c, :first[c]] = 0
            chan_q[c, :first[c]] = 0
        n_samples = chan_i.shape[1]
        origin = first_dwell(first)
        span = SYMBOL_SAMPLES * self.dwell
        dwells = max(0, n_samples - origin) // span
        events = []
        tasks = 0
        for c in range(8):
            if not (self.channel_mask >> c) & 1:
                continue
            tasks += max(0, n_samples - origin)
            ri = reduce_samples(chan_i[c], self.shift)
            rq = reduce_samples(chan_q[c], self.shift)
            m = metrics(ri, rq, self.bins)
            for d in range(dwells):
                acc = np.zeros((SYMBOL_SAMPLES, self.bins), np.int64)
                for s in range(self.dwell):
                    start = origin + d * span + s * SYMBOL_SAMPLES
                    block = m[start:start + SYMBOL_SAMPLES]
                    acc = block if s == 0 else acc + block
                # a field holds at most 4 x 10,560, so it never overflows
                assert acc.max() <= FIELD_MAX
                # first maximum in (phase, bin) order wins ties
                flat = int(np.argmax(acc.reshape(-1)))
                phase, b = divmod(flat, self.bins)
                peak = int(acc[phase, b])
                mean = int(dwell_mean(int(acc.sum()), self.bins))
                n = origin + (d + 1) * span - SYMBOL_SAMPLES + phase
                if peak >= self.floor and 16 * peak >= self.ratio * mean:
                    events.append((origin + (d + 1) * span, c,
                                   Detection(c, n % 512, b, peak, mean, n)))
        events.sort(key=lambda e: (e[0], e[1]))
        return [e[2] for e in events], tasks * self.bins


# ----------------------------------------------------------------------------
# Task schedule
# ----------------------------------------------------------------------------

def schedule(arrivals, lanes, clocks):
    """Clock-level model of the hold rule, the 16-entry task queue and the
    lane round. arrivals maps clock -> channel (a task is created for every
    sample). Returns (waits, overflows): waits are snapshot clock minus
    arrival clock of every task; the queue depth is checked."""
    bins = bins_for(lanes)
    queue = deque()
    busy = [False] * 8
    hold = [None] * 8
    dispatch = None
    round_clock = 0
    waits = []
    overflows = 0
    for t in range(clocks):
        # snapshot by the lane of this round clock
        snap = dispatch
        if snap is not None:
            waits.append(t - snap[1])
        # pop for the lane of the next round clock
        following = (round_clock + 1) % bins
        dispatch = None
        if following < lanes and queue:
            dispatch = queue.popleft()
        # windows and holds
        arriving = arrivals.get(t)
        for c in range(8):
            freed = snap is not None and snap[0] == c
            free = (not busy[c]) or freed
            came = arriving == c
            if freed:
                busy[c] = False
            if free and hold[c] is not None:
                busy[c] = True
                hold[c] = None
                if came:
                    hold[c] = t
                    queue.append((c, t))
            elif free and came:
                busy[c] = True
                queue.append((c, t))
            elif came and hold[c] is None:
                hold[c] = t
                queue.append((c, t))
            elif came:
                overflows += 1
        assert len(queue) <= 16
        round_clock = following
    return waits, overflows


def frame_arrivals(frame_clocks, frames, offset=0):
    """Channelizer output: 4 of 5 frames carry 8 samples on consecutive clocks."""
    arrivals = {}
    for f in range(frames):
        if f % 5 == 4:
            continue
        start = offset + int(round(f * frame_clocks))
        for c in range(8):
            arrivals[start + c] = c
    return arrivals


def worst_waits(frame_clocks_list=(23, 24), frames=2000):
    table = {}
    for lanes in (2, 3, 4):
        for fc in frame_clocks_list:
            worst = 0
            overflow = 0
            for offset in range(bins_for(lanes)):
                arr = frame_arrivals(fc, frames, offset)
                waits, ovf = schedule(arr, lanes, int(fc * frames) + 200)
                worst = max(worst, max(waits))
                overflow += ovf
            table[(lanes, fc)] = (worst, overflow)
    return table


# ----------------------------------------------------------------------------
# Loss of the de-rotation per bin
# ----------------------------------------------------------------------------

def bin_loss(bins=8, offset_hz=0.0):
    """Loss in dB of one coherent 16-chip half against perfect de-rotation,
    for an ideal unit chip sequence at the bin frequency plus offset_hz.
    The magnitude is exact, so the estimator's ripple is not included."""
    s = chip_signs().astype(float)
    rows = coefficients(bins)
    losses = []
    for b, f0 in enumerate(BIN_OFFSETS_HZ[:bins]):
        f = f0 + offset_hz
        k = np.arange(16)
        rot = np.exp(2j * np.pi * f * k * CHIP_PERIOD_S)
        template = np.where(k % 2 == 0, s[:16], 1j * s[:16])
        x = template * rot
        chips = np.conj(template) * x
        p = chips.reshape(4, 4).sum(axis=1)
        ca0, cb0, ca1, cb1 = rows[b]
        c0 = complex(ca0, cb0)
        c1 = complex(ca1, cb1)
        z = c0 * p[0] + c1 * p[1] + np.conj(c1) * p[2] + np.conj(c0) * p[3]
        losses.append(-20 * np.log10(abs(z) / (16 * COEF_AMPLITUDE)))
    return losses


def main():
    print("Coefficients (ca0, cb0, ca1, cb1) per bin")
    for b, row in enumerate(coefficients(8)):
        print(f"  bin {b}  {BIN_OFFSETS_HZ[b] / 1e3:+7.0f} kHz  {row}")
    print("Loss per bin in dB (centre, -25 kHz, +25 kHz)")
    centre = bin_loss(8, 0.0)
    low = bin_loss(8, -25e3)
    high = bin_loss(8, 25e3)
    for b in range(8):
        print(f"  bin {b}  {centre[b]:5.2f}  {low[b]:5.2f}  {high[b]:5.2f}")
    print("Worst task wait in clocks (lanes, frame clocks): wait, overflows")
    for key, value in worst_waits().items():
        print(f"  {key}: {value}")


if __name__ == "__main__":
    main()
