# ==============================================================================
# lte_signal.py        LTE synchronization signal generator
# ==============================================================================

from dataclasses import dataclass

import numpy as np

# ------------------------------------------------------------------------------
# Frame structure at 1.92 Msps, normal cyclic prefix
# ------------------------------------------------------------------------------

SAMPLE_RATE      = 1.92e6
FFT_SIZE         = 128
FRAME            = 19200
HALF_FRAME       = 9600
SLOTS            = 20
SYMBOLS_PER_SLOT = 7
SYMBOLS          = SLOTS * SYMBOLS_PER_SLOT
CYCLIC_PREFIX    = (10, 9, 9, 9, 9, 9, 9)
PSS_SYMBOL       = 6
SSS_SYMBOL       = 5
SYNC_SLOTS       = (0, 10)
USED_SYNC        = 62
USED_DATA        = 72
OFFSET_STEP_HZ   = 7500.0
SAMPLE_MAX       = 2047


def _symbol_layout():
    starts, prefixes = [], []
    position = 0
    for _ in range(SLOTS):
        for prefix in CYCLIC_PREFIX:
            starts.append(position)
            prefixes.append(prefix)
            position += prefix + FFT_SIZE
    return np.array(starts), np.array(prefixes)


SYMBOL_START, SYMBOL_PREFIX = _symbol_layout()
PSS_IN_FRAME = int(SYMBOL_START[PSS_SYMBOL] + SYMBOL_PREFIX[PSS_SYMBOL])

# Frame sample to (symbol, FFT tap); the prefix repeats the symbol's last taps.
_SAMPLE_SYMBOL = np.repeat(np.arange(SYMBOLS), SYMBOL_PREFIX + FFT_SIZE)
_SAMPLE_TAP = (np.arange(FRAME) - SYMBOL_START[_SAMPLE_SYMBOL] - SYMBOL_PREFIX[_SAMPLE_SYMBOL]) % FFT_SIZE


# ------------------------------------------------------------------------------
# Sequences (TS 36.211, sections 6.11.1.1 and 6.11.2.1)
# ------------------------------------------------------------------------------

PSS_ROOT = {0: 25, 1: 29, 2: 34}


def sync_bins():
    n = np.arange(USED_SYNC)
    return np.where(n < 31, n - 31, n - 30) % FFT_SIZE


def data_bins():
    k = np.concatenate([np.arange(-36, 0), np.arange(1, 37)])
    return k % FFT_SIZE


def pss_sequence(nid2):
    u = PSS_ROOT[nid2]
    n = np.arange(USED_SYNC)
    return np.where(n < 31,
                    np.exp(-1j * np.pi * u * n * (n + 1) / 63),
                    np.exp(-1j * np.pi * u * (n + 1) * (n + 2) / 63))


def _binary_sequence(feedback):
    x = [0, 0, 0, 0, 1]
    while len(x) < 31:
        x.append(feedback(x, len(x) - 5) % 2)
    return 1 - 2 * np.array(x)


def sss_sequence(nid1, nid2, subframe):
    s = _binary_sequence(lambda x, i: x[i + 2] + x[i])
    c = _binary_sequence(lambda x, i: x[i + 3] + x[i])
    z = _binary_sequence(lambda x, i: x[i + 4] + x[i + 2] + x[i + 1] + x[i])

    q_prime = nid1 // 30
    q = (nid1 + q_prime * (q_prime + 1) // 2) // 30
    m_prime = nid1 + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31

    n = np.arange(31)
    s0, s1 = s[(n + m0) % 31], s[(n + m1) % 31]
    c0, c1 = c[(n + nid2) % 31], c[(n + nid2 + 3) % 31]
    z0, z1 = z[(n + m0 % 8) % 31], z[(n + m1 % 8) % 31]

    d = np.zeros(USED_SYNC)
    if subframe == 0:
        d[0::2], d[1::2] = s0 * c0, s1 * c1 * z0
    else:
        d[0::2], d[1::2] = s1 * c0, s0 * c1 * z1
    return d


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Cell:
    nid1: int
    nid2: int
    pss_sample: int                  # start of a subframe 0 PSS, modulo 19200
    offset_hz: float = 0.0
    gains: tuple = (100.0, 100.0)    # complex, rms of the sync symbols in LSB
    data_level: float = 0.0          # rms of the other symbols against the sync symbols

    @property
    def cell_id(self):
        return 3 * self.nid1 + self.nid2

    @property
    def pss_start(self):
        """PSS start in half-frame 0 of the search."""
        return self.pss_sample % HALF_FRAME

    @property
    def position(self):
        return self.pss_start // 2

    @property
    def sample_bit(self):
        return self.pss_start % 2

    @property
    def subframe(self):
        """Subframe of the PSS at pss_start."""
        return 0 if self.pss_sample % FRAME < HALF_FRAME else 5

    @property
    def offset_index(self):
        return int(round(self.offset_hz / OFFSET_STEP_HZ)) + 3


def cell_baseband(cell, count, rng):
    """Unit-gain baseband of one cell for samples 0 to count - 1."""
    origin = cell.pss_sample - PSS_IN_FRAME
    first = (0 - origin) // FRAME
    last = (count - 1 - origin) // FRAME
    frames = last - first + 1

    grid = np.zeros((frames, SYMBOLS, FFT_SIZE), dtype=complex)
    sync = sync_bins()
    for slot in SYNC_SLOTS:
        subframe = slot // 2
        grid[:, SYMBOLS_PER_SLOT * slot + PSS_SYMBOL, sync] = pss_sequence(cell.nid2)
        grid[:, SYMBOLS_PER_SLOT * slot + SSS_SYMBOL, sync] = sss_sequence(cell.nid1, cell.nid2, subframe)

    if cell.data_level > 0:
        data = data_bins()
        symbols = np.ones(SYMBOLS, dtype=bool)
        for slot in SYNC_SLOTS:
            symbols[SYMBOLS_PER_SLOT * slot + PSS_SYMBOL] = False
            symbols[SYMBOLS_PER_SLOT * slot + SSS_SYMBOL] = False
        bits = rng.integers(0, 2, size=(frames, int(symbols.sum()), len(data), 2))
        qpsk = ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2)
        scale = cell.data_level * np.sqrt(USED_SYNC / USED_DATA)
        grid[:, np.flatnonzero(symbols)[:, None], data[None, :]] = scale * qpsk

    # Scale so that a sync symbol has unit rms.
    symbols_time = np.fft.ifft(grid, axis=2) * FFT_SIZE / np.sqrt(USED_SYNC)
    waveform = symbols_time[:, _SAMPLE_SYMBOL, _SAMPLE_TAP].reshape(-1)

    skip = 0 - (origin + first * FRAME)
    return waveform[skip:skip + count]


def generate(cells, count, noise_rms, seed):
    """Saturated 12-bit samples, shape (count, 4): I0, Q0, I1, Q1."""
    received = np.zeros((2, count), dtype=complex)
    n = np.arange(count)
    for index, cell in enumerate(cells):
        rng = np.random.default_rng([seed, index + 1])
        baseband = cell_baseband(cell, count, rng)
        baseband = baseband * np.exp(2j * np.pi * cell.offset_hz * n / SAMPLE_RATE)
        for antenna in range(2):
            received[antenna] += cell.gains[antenna] * baseband

    if noise_rms > 0:
        rng = np.random.default_rng([seed, 0])
        noise = rng.normal(size=(2, count, 2)) * noise_rms / np.sqrt(2)
        received += noise[..., 0] + 1j * noise[..., 1]

    iq = np.zeros((count, 4), dtype=np.int64)
    for antenna in range(2):
        iq[:, 2 * antenna] = np.rint(received[antenna].real)
        iq[:, 2 * antenna + 1] = np.rint(received[antenna].imag)
    return np.clip(iq, -SAMPLE_MAX - 1, SAMPLE_MAX)


def snr_db(cell, noise_rms):
    return [20 * np.log10(abs(g) / noise_rms) if noise_rms > 0 else float("inf")
            for g in cell.gains]
