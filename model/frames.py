# ----------------------------------------------------------------------------
# frames.py : O-QPSK frames at chip level and at the ADC
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from model.oqpsk import CHIPS, byte_symbols

ADC_RATE = 40e6
CHIP_RATE = 2e6
CHANNELS = 8
CHANNEL_SPACING = 5e6
PREAMBLE_SYMBOLS = 8
SFD = 0xA7

# ADC codes run from -512 to 511, and an amplitude of 512 on one component is full scale
FULL_SCALE = 512
ADC_BITS = 10

CHIP_TABLE = np.array(CHIPS, dtype=np.int8)

# ----------------------------------------------------------------------------
# Symbols and chips
# ----------------------------------------------------------------------------


def channel_frequency(channel):
    """Centre of a channel in the 40 MHz slice, in Hz (channel 0 lowest)."""
    return (channel - (CHANNELS - 1) / 2) * CHANNEL_SPACING


def frame_octets(psdu, sfd=SFD):
    psdu = bytes(psdu)
    if len(psdu) > 127:
        raise ValueError(f"PSDU of {len(psdu)} bytes, at most 127 fit the PHR")
    return bytes(PREAMBLE_SYMBOLS // 2) + bytes([sfd, len(psdu)]) + psdu


def frame_symbols(psdu, sfd=SFD):
    """Symbols of a whole frame, low nibble of every octet first."""
    symbols = []
    for octet in frame_octets(psdu, sfd):
        symbols.extend(byte_symbols(octet))
    return np.array(symbols, dtype=np.int64)


def symbol_chips(symbols):
    return CHIP_TABLE[np.asarray(symbols)].reshape(-1)


def frame_chips(psdu, sfd=SFD):
    return symbol_chips(frame_symbols(psdu, sfd))


def baseband(chips, time, chip_period=1 / CHIP_RATE):
    """Half-sine O-QPSK at the given times (s after the first chip starts).

    Chip n (1 maps to +1, 0 to -1) is a half-sine pulse from n Tc to (n + 2) Tc,
    on I for even n and on Q for odd n, so Q lags I by one chip period.
    """
    chips = np.asarray(chips)
    levels = 2.0 * chips - 1.0
    position = np.asarray(time, dtype=np.float64) / chip_period
    index = np.floor(position).astype(np.int64)
    result = np.zeros(position.shape, dtype=np.complex128)

    # the two pulses alive at each instant, one even and one odd
    for lag in (0, 1):
        chip = index - lag
        alive = (chip >= 0) & (chip < len(chips))
        pulse = np.sin(np.pi * (position - chip) / 2.0)
        value = np.where(alive, levels[np.clip(chip, 0, len(chips) - 1)] * pulse, 0.0)
        even = chip % 2 == 0
        result += np.where(even, value, 1j * value)
    return result

# ----------------------------------------------------------------------------
# Frames at the ADC
# ----------------------------------------------------------------------------


@dataclass
class Frame:
    """One frame as it reaches the ADC.

    start is the ADC word index (fractional allowed, negative allowed) at which the
    first chip begins. amplitude is the pulse peak on each component, in ADC LSB.
    A positive drift_ppm makes the transmitter's chips shorter. sfd replaces the
    start-of-frame delimiter octet, for frames that must not decode.
    """
    channel: int
    psdu: bytes
    start: float = 0.0
    offset_hz: float = 0.0
    drift_ppm: float = 0.0
    amplitude: float = 64.0
    phase: float = 0.0
    sfd: int = SFD

    @property
    def chip_period(self):
        return 1.0 / (CHIP_RATE * (1.0 + self.drift_ppm * 1e-6))

    @property
    def chips(self):
        return frame_chips(self.psdu, self.sfd)

    @property
    def words(self):
        """Length on the ADC, in words, up to the end of the last Q pulse."""
        return (len(self.chips) + 1) * self.chip_period * ADC_RATE

    @property
    def end(self):
        return self.start + self.words

    def signal(self, first, count):
        """Complex signal of this frame on ADC words first .. first + count - 1."""
        time = (np.arange(first, first + count) - self.start) / ADC_RATE
        shaped = baseband(self.chips, time, self.chip_period)
        carrier = 2 * np.pi * (channel_frequency(self.channel) + self.offset_hz) * time + self.phase
        return self.amplitude * shaped * np.exp(1j * carrier)


def amplitude_for_snr(snr_db, noise_rms):
    """Pulse amplitude that gives a chip SNR (Ec/N0) against white ADC noise.

    The noise has noise_rms LSB on each component across the 40 MHz slice, so its
    density is 2 noise_rms^2 / 40 MHz. A frame of amplitude A has power A^2.
    """
    density = 2.0 * noise_rms ** 2 / ADC_RATE
    return float(np.sqrt(10 ** (snr_db / 10) * density * CHIP_RATE))


def adc_signal(frames, count, noise_rms=0.0, seed=0):
    """Sum of the frames plus white complex noise on ADC words 0 .. count - 1."""
    total = np.zeros(count, dtype=np.complex128)
    for frame in frames:
        first = max(0, int(np.floor(frame.start)))
        last = min(count, int(np.ceil(frame.end)) + 1)
        if last > first:
            total[first:last] += frame.signal(first, last - first)
    if noise_rms > 0:
        rng = np.random.default_rng(seed)
        total += noise_rms * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return total

# ----------------------------------------------------------------------------
# ADC words
# ----------------------------------------------------------------------------


def quantize(signal):
    """Round to the ADC's codes. Returns signed I, Q and the count of clipped codes."""
    low = -FULL_SCALE
    high = FULL_SCALE - 1
    adc_i = np.rint(signal.real).astype(np.int64)
    adc_q = np.rint(signal.imag).astype(np.int64)
    clipped = int(np.count_nonzero((adc_i < low) | (adc_i > high) | (adc_q < low) | (adc_q > high)))
    return np.clip(adc_i, low, high), np.clip(adc_q, low, high), clipped


def pack_words(adc_i, adc_q):
    """20-bit words {i[9:0], q[9:0]}, two's complement."""
    mask = (1 << ADC_BITS) - 1
    return ((np.asarray(adc_i) & mask) << ADC_BITS) | (np.asarray(adc_q) & mask)


def unpack_words(words):
    """Signed I and Q from 20-bit words."""
    words = np.asarray(words, dtype=np.int64)
    mask = (1 << ADC_BITS) - 1
    sign = 1 << (ADC_BITS - 1)
    adc_i = ((words >> ADC_BITS) & mask) ^ sign
    adc_q = (words & mask) ^ sign
    return adc_i - sign, adc_q - sign


def adc_words(frames, count, noise_rms=0.0, seed=0):
    """ADC words for a set of frames and noise. Returns the words and the clip count."""
    adc_i, adc_q, clipped = quantize(adc_signal(frames, count, noise_rms, seed))
    return pack_words(adc_i, adc_q), clipped
