#!/usr/bin/env python3
# ==============================================================================
# cell_searcher_model.py        Bit-exact reference model of the searcher
# ==============================================================================

import argparse
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

HALF_FRAME      = 9600
POSITIONS       = 4800
TAPS            = 128
SEGMENTS        = 4
SEGMENT_TAPS    = 32
ROOTS           = (25, 29, 34)
OFFSETS         = 7
LIST_LENGTH     = 8
SSS_LEAD        = 137
CAPTURE_GUARD   = 64
ENERGY_MAX      = 0xFFFF
SUBCARRIERS     = 62
SEQUENCE        = 31
NID1_COUNT      = 168

ROTATE_SCALE    = 181
ROTATE_SHIFT    = 8
DEROTATE_SHIFT  = 10
BUTTERFLY_SHIFT = 13


@dataclass(frozen=True)
class SearchConfig:
    w0: int
    wl: int
    accum: int
    qshift: int = 0
    eshift: int = 16
    sss_shift: int = 16

    def check(self):
        if not 0 <= self.w0 < POSITIONS:
            raise ValueError(f"W0 {self.w0} out of range")
        if not 64 <= self.wl <= POSITIONS:
            raise ValueError(f"WL {self.wl} out of range")
        if not 1 <= self.accum <= 16:
            raise ValueError(f"A {self.accum} out of range")
        if not 0 <= self.qshift <= 6:
            raise ValueError(f"QSHIFT {self.qshift} out of range")
        if not (0 <= self.eshift < 32 and 0 <= self.sss_shift < 32):
            raise ValueError("ESHIFT and SSS_SHIFT are 5-bit fields")


# ------------------------------------------------------------------------------
# Integer arithmetic
# ------------------------------------------------------------------------------

def saturate(x, bits):
    limit = 1 << (bits - 1)
    return np.clip(x, -limit, limit - 1)


def usat16(x):
    return np.minimum(x, ENERGY_MAX)


def sign_extend(x, bits):
    x = np.asarray(x, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(x >= 1 << (bits - 1), x - (1 << bits), x)


def round_half_away(x):
    return np.sign(x) * np.floor(np.abs(x) + 0.5)


def complex_multiply(xr, xi, wr, wi):
    return xr * wr - xi * wi, xr * wi + xi * wr


# ------------------------------------------------------------------------------
# Sample word and quantizer
# ------------------------------------------------------------------------------

def unpack_samples(words):
    words = np.asarray(words, dtype=np.uint64)
    fields = [(words >> np.uint64(12 * k)) & np.uint64(0xFFF) for k in range(4)]
    return np.stack([sign_extend(f.astype(np.int64), 12) for f in fields], axis=1)


def pack_samples(iq):
    iq = np.asarray(iq, dtype=np.int64)
    if iq.min(initial=0) < -2048 or iq.max(initial=0) > 2047:
        raise ValueError("sample component outside 12 bits")
    words = np.zeros(len(iq), dtype=np.uint64)
    for k in range(4):
        words |= (iq[:, k] & 0xFFF).astype(np.uint64) << np.uint64(12 * k)
    return words


def quantize(x, shift):
    x = np.asarray(x, dtype=np.int64)
    if shift == 0:
        return saturate(x, 6)
    return saturate((x + (1 << (shift - 1))) >> shift, 6)


# ------------------------------------------------------------------------------
# PSS coefficients
# ------------------------------------------------------------------------------

def subcarrier(n):
    n = np.asarray(n)
    return np.where(n < 31, n - 31, n - 30)


def zadoff_chu(root):
    n = np.arange(SUBCARRIERS)
    phase = np.where(n < 31, n * (n + 1), (n + 1) * (n + 2))
    return np.exp(-1j * np.pi * root * phase / 63)


def pss_time(root):
    t = np.arange(TAPS)
    f = subcarrier(np.arange(SUBCARRIERS))
    kernel = np.exp(2j * np.pi * np.outer(t, f) / TAPS)
    return kernel @ zadoff_chu(root)


def coefficients(root):
    """Coefficient table (a, b) of c_u(t) = a + jb."""
    if root == 34:
        a, b = coefficients(29)
        return a, -b
    c = 2.5 * np.conj(pss_time(root))
    return (round_half_away(c.real).astype(np.int64),
            round_half_away(c.imag).astype(np.int64))


COEFFICIENTS = {root: coefficients(root) for root in ROOTS}


# ------------------------------------------------------------------------------
# Window and hypothesis order
# ------------------------------------------------------------------------------

def window_positions(config):
    """Window positions in processing order (ascending sample index)."""
    return np.sort((config.w0 + np.arange(config.wl)) % POSITIONS)


def window_bin_positions(config):
    """Window positions in bin file order (W0 upwards, wrapped)."""
    return (config.w0 + np.arange(config.wl)) % POSITIONS


def hypotheses(positions, half_frame):
    base = HALF_FRAME * half_frame + 2 * np.asarray(positions, dtype=np.int64)
    return np.stack([base, base + 1], axis=1).reshape(-1)


def last_hypothesis(config):
    if config.w0 + config.wl <= POSITIONS:
        p_max = config.w0 + config.wl - 1
    else:
        p_max = POSITIONS - 1
    return HALF_FRAME * (config.accum - 1) + 2 * p_max + 1


def capture_limit(config):
    """F, the first sample index at which an SSS capture may start."""
    return last_hypothesis(config) + TAPS - 1 + CAPTURE_GUARD


# ------------------------------------------------------------------------------
# Correlation
# ------------------------------------------------------------------------------

def _segment_products(p, q, a, b):
    a = a.reshape(SEGMENTS, SEGMENT_TAPS)
    b = b.reshape(SEGMENTS, SEGMENT_TAPS)
    ap = np.einsum("hst,st->hs", p, a)
    bq = np.einsum("hst,st->hs", q, b)
    bp = np.einsum("hst,st->hs", p, b)
    aq = np.einsum("hst,st->hs", q, a)
    return ap, bq, bp, aq


def segment_sums(quantized, hyps):
    """S_u,a,s(h): real and imaginary arrays, shape (root, antenna, hyp, seg)."""
    hyps = np.asarray(hyps, dtype=np.int64)
    if hyps.size and hyps.max() + TAPS > len(quantized):
        raise ValueError("not enough samples for the last hypothesis")
    shape = (len(ROOTS), 2, len(hyps), SEGMENTS)
    real = np.zeros(shape, dtype=np.int64)
    imag = np.zeros(shape, dtype=np.int64)

    for antenna in range(2):
        views = [np.lib.stride_tricks.sliding_window_view(quantized[:, 2 * antenna + c], TAPS)
                 for c in range(2)]
        p = views[0][hyps].reshape(-1, SEGMENTS, SEGMENT_TAPS)
        q = views[1][hyps].reshape(-1, SEGMENTS, SEGMENT_TAPS)

        ap, bq, bp, aq = _segment_products(p, q, *COEFFICIENTS[25])
        real[0, antenna], imag[0, antenna] = ap - bq, bp + aq

        # Root 34 reuses the four root 29 sums, as the lanes do.
        ap, bq, bp, aq = _segment_products(p, q, *COEFFICIENTS[29])
        real[1, antenna], imag[1, antenna] = ap - bq, bp + aq
        real[2, antenna], imag[2, antenna] = ap + bq, aq - bp

    return real, imag


# ------------------------------------------------------------------------------
# Offset combiner
# ------------------------------------------------------------------------------

def rotate(x, y, m):
    """Turn x + jy by m pi / 4, odd steps through the 181/256 rotation."""
    for _ in range((m >> 1) & 3):
        x, y = -y, x
    if m & 1:
        x, y = ((x - y) * ROTATE_SCALE) >> ROTATE_SHIFT, ((x + y) * ROTATE_SCALE) >> ROTATE_SHIFT
    return x, y


def offset_sums(real, imag):
    """H_u,a,k: shape (offset index,) + segment sum shape without the segment axis."""
    out_real = np.zeros((OFFSETS,) + real.shape[:-1], dtype=np.int64)
    out_imag = np.zeros_like(out_real)
    for index in range(OFFSETS):
        k = index - 3
        for s in range(SEGMENTS):
            x, y = rotate(real[..., s], imag[..., s], (-k * s) % 8)
            out_real[index] += x
            out_imag[index] += y
    return out_real, out_imag


def hypothesis_energies(real, imag, eshift):
    """E_u,k per hypothesis, shape (root, offset index, hyp)."""
    h_real, h_imag = offset_sums(real, imag)
    e = (h_real * h_real + h_imag * h_imag).sum(axis=2)
    return usat16(e >> eshift).transpose(1, 0, 2)


@dataclass
class EnergyRegister:
    """Energy register contents for each window position of one half-frame."""
    half_frame: int
    positions: np.ndarray    # (P,)      processing order
    energy: np.ndarray       # (P, 3)    E_u
    offset: np.ndarray       # (P, 3)    i_u
    sample: np.ndarray       # (P, 3)    w_u


def position_maxima(energies, positions, half_frame):
    """Largest energy per root over both samples and seven offsets."""
    roots, offsets, count = energies.shape
    per_position = energies.reshape(roots, offsets, count // 2, 2).transpose(0, 2, 3, 1)
    flat = per_position.reshape(roots, count // 2, 2 * offsets)

    # argmax keeps the first maximum, which is sample 2p before 2p + 1 and
    # the lower offset index within a sample.
    winner = flat.argmax(axis=2)
    energy = np.take_along_axis(flat, winner[..., None], axis=2)[..., 0]
    return EnergyRegister(half_frame=half_frame,
                          positions=np.asarray(positions),
                          energy=energy.T.copy(),
                          offset=(winner % offsets).T.copy(),
                          sample=(winner // offsets).T.copy())


def energy_registers(iq, config):
    config.check()
    quantized = quantize(iq, config.qshift)
    positions = window_positions(config)
    registers = []
    for half_frame in range(config.accum):
        hyps = hypotheses(positions, half_frame)
        real, imag = segment_sums(quantized, hyps)
        energies = hypothesis_energies(real, imag, config.eshift)
        registers.append(position_maxima(energies, positions, half_frame))
    return registers


# ------------------------------------------------------------------------------
# Bin accumulation
# ------------------------------------------------------------------------------

@dataclass
class Bins:
    positions: np.ndarray    # (P,)      processing order
    energy: np.ndarray       # (P, 3)
    offset: np.ndarray       # (P, 3)


def accumulate(registers):
    energy = registers[0].energy.copy()
    for register in registers[1:]:
        energy = usat16(energy + register.energy)
    return Bins(positions=registers[-1].positions.copy(),
                energy=energy,
                offset=registers[-1].offset.copy())


def bin_word(energy, offset):
    word = 0
    for root, low in enumerate((0, 19, 38)):
        word |= (int(energy[root]) & 0xFFFF) << low
        word |= (int(offset[root]) & 0x7) << (low + 16)
    return word


def bin_words(bins, config):
    index = {int(p): n for n, p in enumerate(bins.positions)}
    return [bin_word(bins.energy[index[int(p)]], bins.offset[index[int(p)]])
            for p in window_bin_positions(config)]


# ------------------------------------------------------------------------------
# Candidate list
# ------------------------------------------------------------------------------

@dataclass
class Candidate:
    position: int
    nid2: int
    offset: int
    energy: int
    sample: int
    rank: int = -1

    @property
    def pss_start(self):
        return 2 * self.position + self.sample


def offers(bins, last_register):
    for n, position in enumerate(bins.positions):
        for root in range(len(ROOTS)):
            yield Candidate(position=int(position),
                            nid2=root,
                            offset=int(bins.offset[n, root]),
                            energy=int(bins.energy[n, root]),
                            sample=int(last_register.sample[n, root]))


def rank_candidates(offered):
    entries = []
    for candidate in offered:
        if len(entries) == LIST_LENGTH and candidate.energy <= entries[-1].energy:
            continue
        slot = next((n for n, e in enumerate(entries) if e.energy < candidate.energy), len(entries))
        entries.insert(slot, candidate)
        del entries[LIST_LENGTH:]
    for rank, entry in enumerate(entries):
        entry.rank = rank
    return entries


# ------------------------------------------------------------------------------
# SSS capture
# ------------------------------------------------------------------------------

@dataclass
class Slot:
    rank: int
    occurrence: int
    start: int
    iq: np.ndarray           # (128, 4) raw 12-bit samples

    @property
    def end(self):
        return self.start + TAPS - 1

    def words(self, antenna):
        i = self.iq[:, 2 * antenna] & 0xFFFF
        q = self.iq[:, 2 * antenna + 1] & 0xFFFF
        return [(int(qq) << 16) | int(ii) for ii, qq in zip(i, q)]


def occurrence(pss_start, limit):
    lead = pss_start - SSS_LEAD
    m = max(0, -(-(limit - lead) // HALF_FRAME))
    return m, HALF_FRAME * m + lead


def capture_slots(iq, candidates, limit):
    slots = []
    for candidate in candidates:
        m, start = occurrence(candidate.pss_start, limit)
        if start + TAPS > len(iq):
            raise ValueError(f"samples end before the capture of rank {candidate.rank}")
        slots.append(Slot(rank=candidate.rank, occurrence=m, start=start,
                          iq=np.asarray(iq[start:start + TAPS], dtype=np.int64).copy()))
    return slots


def fill_order(slots):
    return sorted(slots, key=lambda slot: (slot.end, slot.rank))


# ------------------------------------------------------------------------------
# Twiddles, derotation and FFT
# ------------------------------------------------------------------------------

_ANGLE       = np.pi * np.arange(256) / 128
TWIDDLE_REAL = round_half_away(4096 * np.cos(_ANGLE)).astype(np.int64)
TWIDDLE_IMAG = -round_half_away(4096 * np.sin(_ANGLE)).astype(np.int64)


def derotate(xr, xi, k_off):
    index = (k_off * np.arange(TAPS)) % 256
    zr, zi = complex_multiply(np.asarray(xr, dtype=np.int64), np.asarray(xi, dtype=np.int64),
                              TWIDDLE_REAL[index], TWIDDLE_IMAG[index])
    half = 1 << (DEROTATE_SHIFT - 1)
    return (saturate((zr + half) >> DEROTATE_SHIFT, 16),
            saturate((zi + half) >> DEROTATE_SHIFT, 16))


def fft_stage(xr, xi, stage):
    span = 64 >> stage
    xr = xr.reshape(-1, 2, span)
    xi = xi.reshape(-1, 2, span)
    ur, ui, vr, vi = xr[:, 0], xi[:, 0], xr[:, 1], xi[:, 1]
    index = 2 * np.arange(span) * (1 << stage)
    zr, zi = complex_multiply(ur - vr, ui - vi, TWIDDLE_REAL[index], TWIDDLE_IMAG[index])
    half = 1 << (BUTTERFLY_SHIFT - 1)
    top_r, top_i = saturate((ur + vr) >> 1, 16), saturate((ui + vi) >> 1, 16)
    bottom_r = saturate((zr + half) >> BUTTERFLY_SHIFT, 16)
    bottom_i = saturate((zi + half) >> BUTTERFLY_SHIFT, 16)
    return (np.stack([top_r, bottom_r], axis=1).reshape(-1),
            np.stack([top_i, bottom_i], axis=1).reshape(-1))


def fft_dif(xr, xi):
    """In-place radix-2 DIF FFT. The result is in address (bit-reversed) order."""
    xr = np.asarray(xr, dtype=np.int64).copy()
    xi = np.asarray(xi, dtype=np.int64).copy()
    for stage in range(7):
        xr, xi = fft_stage(xr, xi, stage)
    return xr, xi


def bit_reverse(q, bits=7):
    q = np.asarray(q)
    out = np.zeros_like(q)
    for bit in range(bits):
        out |= ((q >> bit) & 1) << (bits - 1 - bit)
    return out


BIN_ADDRESS = bit_reverse(np.arange(TAPS))
SSS_BINS    = subcarrier(np.arange(SUBCARRIERS)) % TAPS


def sss_subcarriers(addressed_real, addressed_imag):
    address = BIN_ADDRESS[SSS_BINS]
    return addressed_real[address], addressed_imag[address]


# ------------------------------------------------------------------------------
# SSS sequences and N_ID_1 table
# ------------------------------------------------------------------------------

def m_sequence(taps):
    x = [0, 0, 0, 0, 1]
    for i in range(SEQUENCE - 5):
        x.append(sum(x[i + t] for t in taps) % 2)
    return 1 - 2 * np.array(x, dtype=np.int64)


S_TILDE = m_sequence((2, 0))
C_TILDE = m_sequence((3, 0))
Z_TILDE = m_sequence((4, 2, 1, 0))


def nid1_pairs():
    pairs = []
    for nid1 in range(NID1_COUNT):
        q_prime = nid1 // 30
        q = (nid1 + q_prime * (q_prime + 1) // 2) // 30
        m_prime = nid1 + q * (q + 1) // 2
        m0 = m_prime % 31
        m1 = (m0 + m_prime // 31 + 1) % 31
        pairs.append((m0, m1))
    return pairs


NID1_TABLE = nid1_pairs()

_SHIFTED_S = np.array([np.roll(S_TILDE, -m) for m in range(SEQUENCE)])


def shift_search(real, imag):
    """M(m) for m = 0 to 30 over both antennas, and the lowest best shift."""
    corr_real = real @ _SHIFTED_S.T
    corr_imag = imag @ _SHIFTED_S.T
    metric = (corr_real * corr_real + corr_imag * corr_imag).sum(axis=0)
    return metric, int(metric.argmax())


def decide(m_even, m_odd, table=None):
    """(valid, N_ID_1, subframe) with subframe 0 or 5 as decided from the symbol."""
    table = NID1_TABLE if table is None else table
    if 1 <= (m_odd - m_even) % 31 <= 7 and (m_even, m_odd) in table:
        return True, table.index((m_even, m_odd)), 0
    if 1 <= (m_even - m_odd) % 31 <= 7 and (m_odd, m_even) in table:
        return True, table.index((m_odd, m_even)), 5
    return False, 0, 0


# ------------------------------------------------------------------------------
# SSS detection
# ------------------------------------------------------------------------------

@dataclass
class Detection:
    rank: int
    occurrence: int
    derotated: np.ndarray    # (2 antennas, 2 components, 128)
    fft: np.ndarray          # (2, 2, 128) address order
    subcarriers: np.ndarray  # (2, 2, 62) Y_a(n)
    even_metric: np.ndarray  # (31,)
    m_even: int
    odd_metric: np.ndarray   # (31,)
    m_odd: int
    valid: bool
    nid1: int
    subframe: int            # 0 or 5 for the PSS at P_k in half-frame 0
    metric: int


def detect(slot, candidate, sss_shift, table=None):
    k_off = candidate.offset - 3
    nid2 = candidate.nid2
    derotated = np.zeros((2, 2, TAPS), dtype=np.int64)
    spectrum = np.zeros_like(derotated)
    carriers = np.zeros((2, 2, SUBCARRIERS), dtype=np.int64)
    for antenna in range(2):
        xr, xi = derotate(slot.iq[:, 2 * antenna], slot.iq[:, 2 * antenna + 1], k_off)
        fr, fi = fft_dif(xr, xi)
        derotated[antenna] = xr, xi
        spectrum[antenna] = fr, fi
        carriers[antenna] = sss_subcarriers(fr, fi)

    i = np.arange(SEQUENCE)
    even = carriers[:, :, 0::2] * C_TILDE[(i + nid2) % 31]
    even_metric, m_even = shift_search(even[:, 0], even[:, 1])

    odd_code = C_TILDE[(i + nid2 + 3) % 31] * Z_TILDE[(i + m_even % 8) % 31]
    odd = carriers[:, :, 1::2] * odd_code
    odd_metric, m_odd = shift_search(odd[:, 0], odd[:, 1])

    valid, nid1, subframe = decide(m_even, m_odd, table)
    if valid and slot.occurrence % 2:
        subframe = 5 - subframe

    return Detection(rank=slot.rank, occurrence=slot.occurrence,
                     derotated=derotated, fft=spectrum, subcarriers=carriers,
                     even_metric=even_metric, m_even=m_even,
                     odd_metric=odd_metric, m_odd=m_odd,
                     valid=valid, nid1=nid1, subframe=subframe,
                     metric=int(usat16(int(odd_metric[m_odd]) >> sss_shift)))


# ------------------------------------------------------------------------------
# Report beat
# ------------------------------------------------------------------------------

def report_beat(candidate, detection):
    word = candidate.rank & 0x7
    word |= (candidate.position & 0x1FFF) << 3
    word |= (candidate.nid2 & 0x3) << 16
    word |= (candidate.offset & 0x7) << 18
    word |= (candidate.energy & 0xFFFF) << 21
    word |= (detection.nid1 & 0xFF) << 37
    word |= (1 if detection.subframe == 5 else 0) << 45
    word |= (detection.metric & 0xFFFF) << 46
    word |= (1 if detection.valid else 0) << 63
    return word


def decode_beat(word):
    return dict(rank=word & 0x7,
                position=(word >> 3) & 0x1FFF,
                nid2=(word >> 16) & 0x3,
                offset=(word >> 18) & 0x7,
                energy=(word >> 21) & 0xFFFF,
                nid1=(word >> 37) & 0xFF,
                subframe=5 if (word >> 45) & 1 else 0,
                metric=(word >> 46) & 0xFFFF,
                valid=(word >> 63) & 1)


# ------------------------------------------------------------------------------
# Whole search
# ------------------------------------------------------------------------------

@dataclass
class SearchResult:
    config: SearchConfig
    limit: int
    registers: list
    bins: Bins
    bin_words: list
    candidates: list
    slots: list
    detections: list
    reports: list


def samples_needed(config):
    """Samples that cover every correlation and the latest possible capture."""
    return capture_limit(config) + HALF_FRAME + TAPS


def run_search(iq, config, table=None):
    iq = np.asarray(iq, dtype=np.int64)
    registers = energy_registers(iq, config)
    bins = accumulate(registers)
    candidates = rank_candidates(offers(bins, registers[-1]))
    limit = capture_limit(config)
    slots = capture_slots(iq, candidates, limit)

    detections, reports = [], []
    for slot in fill_order(slots):
        candidate = candidates[slot.rank]
        detection = detect(slot, candidate, config.sss_shift, table)
        detections.append(detection)
        reports.append(report_beat(candidate, detection))

    return SearchResult(config=config, limit=limit, registers=registers, bins=bins,
                        bin_words=bin_words(bins, config), candidates=candidates,
                        slots=slots, detections=detections, reports=reports)


# ------------------------------------------------------------------------------
# Register file interrupt
# ------------------------------------------------------------------------------

ID_VALUE        = 0x43530101

ADDR_ID         = 0x000
ADDR_CTRL       = 0x004
ADDR_STATUS     = 0x008
ADDR_IRQ_ENABLE = 0x024
ADDR_IRQ_STATUS = 0x028

CTRL_START      = 0x1
CTRL_ABORT      = 0x2
STATUS_BUSY     = 0x1
STATUS_DONE     = 0x2
STATUS_ABORTED  = 0x4
IRQ_BITS        = 0x3


class RegisterFile:
    """ID, interrupt and START hold of the register file, one call per event.

    A snapshot carries the core's STATUS bits (BUSY, DONE, ABORTED) into the
    pclk view. irq is the level that its register takes one pclk cycle after
    the bits. After an ABORT, hold steps through handshake, request and
    response, and a START waits until it is None. starts counts the STARTs
    passed on to the core. PHASE, CORE_RESET, PSLVERR and the START's own wait
    are not modelled.
    """

    def __init__(self):
        self.starts = 0
        self.preset()

    def preset(self):
        self.irq_enable = 0
        self.irq_status = 0
        self.view = 0
        self.loaded = False
        self.requested = False
        self.hold = None
        self.start_held = False

    def core_reset(self):
        # A held START is decoded while the core is in reset, so it ends with
        # PSLVERR and starts nothing.
        self.view = 0
        self.requested = False
        self.hold = None
        self.start_held = False

    @property
    def irq(self):
        return int(self.irq_status & self.irq_enable != 0)

    def read(self, address):
        return {ADDR_ID: ID_VALUE, ADDR_CTRL: 0, ADDR_STATUS: self.view,
                ADDR_IRQ_ENABLE: self.irq_enable, ADDR_IRQ_STATUS: self.irq_status}[address]

    def write(self, address, data):
        if address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & IRQ_BITS
        elif address == ADDR_IRQ_STATUS:
            self.irq_status &= ~data
        elif address == ADDR_CTRL and data & CTRL_ABORT:
            self.hold = "handshake"
        elif address == ADDR_CTRL and data & CTRL_START:
            self.start_held = self.hold is not None
            self.starts += not self.start_held

    def abort_handshake(self):
        """The ABORT's four-phase handshake has completed."""
        if self.hold == "handshake":
            self.hold = "request"

    def request_snapshot(self):
        self.requested = True
        if self.hold == "request":
            self.hold = "response"

    def snapshot(self, status, clear=0):
        """status: the core's STATUS bits. clear: an IRQ_STATUS write in the same cycle."""
        if status & STATUS_DONE and status & STATUS_ABORTED:
            raise ValueError("STATUS shows DONE and ABORTED together")
        if not self.requested:
            self.request_snapshot()
        self.requested = False

        # The first snapshot after presetn only loads the view, because the
        # core still holds the outcome of a search that ended before the reset.
        shown = status & ~self.view if self.loaded else 0

        # STATUS[2:1] to IRQ_STATUS[1:0], set ahead of clear
        self.irq_status = (self.irq_status & ~clear) | (shown & (STATUS_DONE | STATUS_ABORTED)) >> 1
        self.view = status
        self.loaded = True

        # START hold
        if self.hold == "response":
            self.hold = "request" if status & STATUS_BUSY else None
        if self.hold is None and self.start_held:
            self.start_held = False
            self.starts += 1


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(folder):
    folder = Path(folder)
    words = read_hex(folder / "config.hex")
    config = SearchConfig(w0=words[0], wl=words[1], accum=words[2],
                          qshift=words[3], eshift=words[4], sss_shift=words[5])
    samples = read_hex(folder / "samples.hex")
    if len(samples) != words[6]:
        raise ValueError(f"{folder}: {len(samples)} samples, config says {words[6]}")
    return config, unpack_samples(samples)


def write_trace(result, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    with open(folder / "energy.txt", "w") as out:
        out.write("half_frame position  E25 i w  E29 i w  E34 i w\n")
        for register in result.registers:
            for n, position in enumerate(register.positions):
                fields = "  ".join(f"{register.energy[n, r]:5d} {register.offset[n, r]} {register.sample[n, r]}"
                                   for r in range(3))
                out.write(f"{register.half_frame:10d} {position:8d}  {fields}\n")

    with open(folder / "list.txt", "w") as out:
        out.write("rank position nid2 offset energy sample occurrence start\n")
        for candidate, slot in zip(result.candidates, result.slots):
            out.write(f"{candidate.rank:4d} {candidate.position:8d} {candidate.nid2:4d} "
                      f"{candidate.offset:6d} {candidate.energy:6d} {candidate.sample:6d} "
                      f"{slot.occurrence:10d} {slot.start:6d}\n")

    with open(folder / "slots.txt", "w") as out:
        out.write("antenna address word\n")
        for slot in result.slots:
            for antenna in range(2):
                for n, word in enumerate(slot.words(antenna)):
                    out.write(f"{antenna} {128 * slot.rank + n:4d} {word:08x}\n")

    with open(folder / "fft.txt", "w") as out:
        out.write("rank antenna address derotated_re derotated_im fft_re fft_im\n")
        for d in result.detections:
            for antenna in range(2):
                for n in range(TAPS):
                    out.write(f"{d.rank} {antenna} {n:3d} {d.derotated[antenna, 0, n]:6d} "
                              f"{d.derotated[antenna, 1, n]:6d} {d.fft[antenna, 0, n]:6d} "
                              f"{d.fft[antenna, 1, n]:6d}\n")

    with open(folder / "detect.txt", "w") as out:
        for d, beat in zip(result.detections, result.reports):
            out.write(f"rank {d.rank} occurrence {d.occurrence} m_even {d.m_even} m_odd {d.m_odd} "
                      f"valid {int(d.valid)} nid1 {d.nid1} subframe {d.subframe} "
                      f"metric {d.metric} beat {beat:016x}\n")
            out.write("  even " + " ".join(str(v) for v in d.even_metric) + "\n")
            out.write("  odd  " + " ".join(str(v) for v in d.odd_metric) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case folder.")
    parser.add_argument("case", help="case folder holding config.hex and samples.hex")
    parser.add_argument("--trace", help="folder for the intermediate values")
    args = parser.parse_args()

    config, iq = read_case(args.case)
    result = run_search(iq, config)
    if args.trace:
        write_trace(result, args.trace)

    expected_bins = read_hex(Path(args.case) / "bins.hex")
    expected_reports = read_hex(Path(args.case) / "reports.hex")
    bins_match = expected_bins == result.bin_words
    reports_match = expected_reports == result.reports
    print(f"bins {'match' if bins_match else 'DIFFER'}, reports {'match' if reports_match else 'DIFFER'}")
    for beat in result.reports:
        print(f"{beat:016x}  {decode_beat(beat)}")
    return 0 if bins_match and reports_match else 1


if __name__ == "__main__":
    raise SystemExit(main())
