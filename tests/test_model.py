# ==============================================================================
# test_model.py        Self-checks of the reference model
# ==============================================================================

import os

# Thread pools of numpy
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "4")

import dataclasses
import shutil
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cell_searcher_model as model
import gen_cases
import lte_signal as signal

CASES      = ROOT / "tests" / "cases"
CASE_NAMES = ("workload", "fullwin", "accum16", "wrap", "overlap", "offsets", "resets", "edge0", "edge4799")

# N_ID_1 to (m0, m1) rows typed from TS 36.211, Physical channels and
# modulation, section 6.11.2.1, Table 6.11.2.1-1.
STANDARD_ROWS = {0: (0, 1), 1: (1, 2), 29: (29, 30), 30: (0, 2), 57: (27, 29),
                 58: (28, 30), 59: (0, 3), 165: (0, 7), 166: (1, 8), 167: (2, 9)}


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_table(table):
    assert len(table) == model.NID1_COUNT
    assert len(set(table)) == model.NID1_COUNT
    for nid1, pair in STANDARD_ROWS.items():
        assert table[nid1] == pair, f"N_ID_1 {nid1}: {table[nid1]} against {pair}"
    for m0, m1 in table:
        assert 1 <= (m1 - m0) % 31 <= 7


def fft_error(xr, xi):
    fr, fi = model.fft_dif(xr, xi)
    got = (fr + 1j * fi)[model.BIN_ADDRESS]
    expected = np.fft.fft(np.asarray(xr) + 1j * np.asarray(xi)) / model.TAPS
    return max(np.abs(got.real - expected.real).max(), np.abs(got.imag - expected.imag).max())


def check_fft(xr, xi):
    # Seven floor or round steps of half an LSB each, plus the twiddle error of
    # at most half an LSB in 4096 on a difference of up to twice the input.
    amplitude = max(np.abs(xr).max(), np.abs(xi).max())
    bound = 7 * (0.5 + 2 * amplitude / 4096)
    error = fft_error(xr, xi)
    assert error <= bound, f"FFT error {error:.2f} above {bound:.2f}"


def check_found(result, cell):
    listed = [c for c in result.candidates if (c.position, c.nid2) == (cell.position, cell.nid2)]
    assert listed, f"no candidate at position {cell.position} with N_ID_2 {cell.nid2}"
    candidate = listed[0]
    assert (candidate.sample, candidate.offset) == (cell.sample_bit, cell.offset_index)
    beat = next(model.decode_beat(b) for b in result.reports
                if model.decode_beat(b)["rank"] == candidate.rank)
    assert beat["valid"] == 1
    assert beat["nid1"] == cell.nid1
    assert beat["subframe"] == cell.subframe


def check_case(folder):
    config, iq = model.read_case(folder)
    result = model.run_search(iq, config)
    assert model.read_hex(folder / "bins.hex") == result.bin_words, f"{folder.name}: bins differ"
    assert model.read_hex(folder / "reports.hex") == result.reports, f"{folder.name}: reports differ"


# ------------------------------------------------------------------------------
# Coefficients and sequences
# ------------------------------------------------------------------------------

def test_root34_is_conjugate_of_root29():
    assert np.allclose(model.pss_time(34), np.conj(model.pss_time(29)), atol=1e-9)
    c34 = 2.5 * np.conj(model.pss_time(34))
    a, b = model.COEFFICIENTS[34]
    assert (model.round_half_away(c34.real) == a).all()
    assert (model.round_half_away(c34.imag) == b).all()


def test_coefficients_stay_within_29():
    peaks = [max(np.abs(a).max(), np.abs(b).max()) for a, b in model.COEFFICIENTS.values()]
    assert max(peaks) == 29


def test_segment_sums_fit_18_bits():
    # Worst case: every quantized component at -32 against the sign of its coefficient.
    for a, b in model.COEFFICIENTS.values():
        worst = 32 * (np.abs(a) + np.abs(b)).reshape(model.SEGMENTS, model.SEGMENT_TAPS).sum(axis=1)
        assert worst.max() < 1 << 17


def test_pss_sequence_matches_generator():
    for nid2, root in signal.PSS_ROOT.items():
        assert np.allclose(model.zadoff_chu(root), signal.pss_sequence(nid2))


@pytest.mark.parametrize("sequence", [model.S_TILDE, model.C_TILDE, model.Z_TILDE])
def test_m_sequence_autocorrelation(sequence):
    for shift in range(1, 31):
        assert int(sequence @ np.roll(sequence, shift)) == -1


def test_nid1_table():
    check_table(model.NID1_TABLE)


def test_table_check_fails_on_corrupted_entry():
    table = list(model.NID1_TABLE)
    table[58] = (28, 29)
    with pytest.raises(AssertionError):
        check_table(table)


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def test_quantizer():
    x = np.array([-2048, -9, -8, 0, 7, 8, 2047])
    assert model.quantize(x, 4).tolist() == [-32, -1, 0, 0, 0, 1, 31]
    assert model.quantize(x, 0).tolist() == [-32, -9, -8, 0, 7, 8, 31]


def test_sample_word_round_trip():
    iq = np.random.default_rng(1).integers(-2048, 2048, size=(100, 4))
    assert (model.unpack_samples(model.pack_samples(iq)) == iq).all()


def test_rotation():
    assert model.rotate(np.int64(5), np.int64(-3), 2) == (3, 5)
    assert model.rotate(np.int64(1000), np.int64(0), 1) == (707, 707)
    assert model.rotate(np.int64(1000), np.int64(0), 3) == (-708, 707)


def test_fft_against_numpy():
    rng = np.random.default_rng(2)
    for amplitude in (50, 2000, 8188):
        check_fft(rng.integers(-amplitude, amplitude + 1, model.TAPS),
                  rng.integers(-amplitude, amplitude + 1, model.TAPS))
    n = np.arange(model.TAPS)
    check_fft(np.round(4000 * np.cos(2 * np.pi * 5 * n / 128)).astype(np.int64),
              np.round(4000 * np.sin(2 * np.pi * 5 * n / 128)).astype(np.int64))


def test_fft_check_fails_on_corrupted_twiddle(monkeypatch):
    twiddle = model.TWIDDLE_IMAG.copy()
    twiddle[16] = -twiddle[16]
    monkeypatch.setattr(model, "TWIDDLE_IMAG", twiddle)
    rng = np.random.default_rng(3)
    with pytest.raises(AssertionError):
        check_fft(rng.integers(-2000, 2001, model.TAPS), rng.integers(-2000, 2001, model.TAPS))


def test_derotation_scale():
    xr, xi = model.derotate(np.full(model.TAPS, 1000), np.zeros(model.TAPS, dtype=np.int64), 0)
    assert (xr == 4000).all() and (xi == 0).all()


# ------------------------------------------------------------------------------
# Ordering rules
# ------------------------------------------------------------------------------

def test_candidate_list_matches_stable_sort():
    rng = np.random.default_rng(4)
    energies = rng.integers(0, 6, size=300)
    offered = [model.Candidate(position=n, nid2=0, offset=0, energy=int(e), sample=0)
               for n, e in enumerate(energies)]
    ranked = [c.position for c in model.rank_candidates(offered)]
    expected = sorted(range(len(energies)), key=lambda n: -energies[n])[:model.LIST_LENGTH]
    assert ranked == expected


def test_combiner_tie_rules():
    energies = np.zeros((3, model.OFFSETS, 4), dtype=np.int64)
    energies[0, 5, 0] = energies[0, 2, 1] = 900          # position 0: samples tie
    energies[1, 4, 3] = energies[1, 6, 3] = 700          # position 1: offsets tie
    register = model.position_maxima(energies, np.array([10, 11]), 0)
    assert (register.energy[0, 0], register.offset[0, 0], register.sample[0, 0]) == (900, 5, 0)
    assert (register.energy[1, 1], register.offset[1, 1], register.sample[1, 1]) == (700, 4, 1)


def test_window_order_wraps():
    config = model.SearchConfig(w0=4770, wl=64, accum=1)
    positions = model.window_positions(config)
    assert positions[0] == 0 and positions[33] == 33 and positions[34] == 4770
    assert model.window_bin_positions(config)[0] == 4770
    assert model.capture_limit(config) == 2 * 4799 + 1 + 127 + 64


def test_fill_order():
    slots = [model.Slot(rank=rank, occurrence=1, start=start, iq=None)
             for rank, start in ((0, 500), (1, 300), (2, 500), (3, 301))]
    assert [slot.rank for slot in model.fill_order(slots)] == [1, 3, 0, 2]


def test_capture_occurrence():
    limit = model.capture_limit(model.SearchConfig(w0=0, wl=4800, accum=1))
    assert limit == 9790
    assert model.occurrence(270, limit) == (2, 19333)
    assert model.occurrence(327, limit) == (1, 9790)
    assert model.occurrence(326, limit) == (2, 19389)


# ------------------------------------------------------------------------------
# End to end
# ------------------------------------------------------------------------------

CLEAN_CELLS = [
    signal.Cell(nid1=77, nid2=1, pss_sample=9600 + 451, offset_hz=7500.0, gains=(150, 120j)),
    signal.Cell(nid1=0, nid2=0, pss_sample=420, offset_hz=-15000.0, gains=(140, -130)),
    signal.Cell(nid1=167, nid2=2, pss_sample=9600 + 500, offset_hz=22500.0, gains=(130j, 150)),
]


def search_clean(cell, table=None):
    config = model.SearchConfig(w0=200, wl=64, accum=1, qshift=4, eshift=15, sss_shift=9)
    iq = signal.generate([cell], model.samples_needed(config), noise_rms=5.0, seed=1)
    return model.run_search(iq, config, table)


@pytest.mark.parametrize("cell", CLEAN_CELLS, ids=lambda c: f"nid{c.cell_id}")
def test_clean_cell_is_found(cell):
    check_found(search_clean(cell), cell)


def test_found_check_fails_with_corrupted_table():
    cell = CLEAN_CELLS[0]
    table = list(model.NID1_TABLE)
    table[cell.nid1] = (table[cell.nid1][0], (table[cell.nid1][1] + 1) % 31)
    with pytest.raises(AssertionError):
        check_found(search_clean(cell, table), cell)


def test_generator_is_deterministic():
    cells = [signal.Cell(nid1=5, nid2=0, pss_sample=100, data_level=1.0)]
    first = signal.generate(cells, 3000, noise_rms=10.0, seed=7)
    assert (first == signal.generate(cells, 3000, noise_rms=10.0, seed=7)).all()
    assert not (first == signal.generate(cells, 3000, noise_rms=10.0, seed=8)).all()


# ------------------------------------------------------------------------------
# Committed cases
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    folder = CASES / name
    for file in ("config.hex", "samples.hex", "bins.hex", "reports.hex", "info.txt"):
        assert (folder / file).read_text().startswith("// generated by model/gen_cases.py")
    words = model.read_hex(folder / "config.hex")
    assert len(words) == 16
    assert words[7] == words[1] and words[8] == words[0] and words[9] == 8
    check_case(folder)


def test_case_check_fails_on_corrupted_bin(tmp_path):
    folder = tmp_path / "workload"
    shutil.copytree(CASES / "workload", folder)
    lines = (folder / "bins.hex").read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:016x}"
    (folder / "bins.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        check_case(folder)


def test_intent_check_fails_on_wrong_case():
    case = next(c for c in gen_cases.CASE_TABLE if c.name == "overlap")
    iq = signal.generate(case.cells[:3], model.samples_needed(case.config), case.noise_rms, case.seed)
    result = model.run_search(iq, case.config)
    with pytest.raises(AssertionError):
        gen_cases.check_intent(case, result, iq)


def test_edge_check_fails_on_wrapped_window():
    case = next(c for c in gen_cases.CASE_TABLE if c.name == "edge4799")
    config = dataclasses.replace(case.config, w0=case.config.w0 + 1)
    iq = signal.generate(case.cells, model.samples_needed(config), case.noise_rms, case.seed)
    result = model.run_search(iq, config)
    with pytest.raises(AssertionError, match="wraps"):
        gen_cases.check_intent(case, result, iq)


# ------------------------------------------------------------------------------
# Register file interrupt
# ------------------------------------------------------------------------------

OUTCOMES = {"done": (model.STATUS_DONE, 0x1), "aborted": (model.STATUS_ABORTED, 0x2)}


def end_search(regs, status):
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)
    if status == model.STATUS_ABORTED:
        regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
        regs.abort_handshake()
    regs.snapshot(status)


def irq_bits(regs):
    return regs.read(model.ADDR_IRQ_STATUS)


def test_register_reset_values():
    regs = model.RegisterFile()
    assert regs.read(model.ADDR_ID) == 0x43530101
    assert regs.read(model.ADDR_IRQ_ENABLE) == 0
    assert irq_bits(regs) == 0
    assert regs.read(model.ADDR_STATUS) == 0
    assert regs.irq == 0

    regs.write(model.ADDR_ID, 0)
    regs.write(model.ADDR_IRQ_ENABLE, 0xFFFFFFFF)
    assert regs.read(model.ADDR_ID) == 0x43530101
    assert regs.read(model.ADDR_IRQ_ENABLE) == 0x3


@pytest.mark.parametrize("outcome", OUTCOMES)
def test_outcome_sets_its_bit_once(outcome):
    status, bit = OUTCOMES[outcome]
    regs = model.RegisterFile()
    regs.snapshot(0)
    end_search(regs, status)
    assert irq_bits(regs) == bit
    assert regs.read(model.ADDR_STATUS) == status

    regs.write(model.ADDR_IRQ_STATUS, bit)
    regs.snapshot(status)
    regs.snapshot(status)
    assert irq_bits(regs) == 0

    end_search(regs, status)
    assert irq_bits(regs) == bit


@pytest.mark.parametrize("outcome", OUTCOMES)
def test_abort_at_eighth_handshake_sets_shown_outcome(outcome):
    status, bit = OUTCOMES[outcome]
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)
    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
    regs.abort_handshake()
    regs.snapshot(status)
    assert irq_bits(regs) == bit
    assert regs.read(model.ADDR_STATUS) == status


def test_status_check_fails_on_done_and_aborted():
    regs = model.RegisterFile()
    with pytest.raises(ValueError):
        regs.snapshot(model.STATUS_DONE | model.STATUS_ABORTED)


@pytest.mark.parametrize("outcome", OUTCOMES)
def test_first_snapshot_after_presetn_only_loads(outcome):
    status, bit = OUTCOMES[outcome]
    regs = model.RegisterFile()
    regs.snapshot(0)
    end_search(regs, status)
    regs.preset()
    assert irq_bits(regs) == 0
    regs.snapshot(status)
    assert irq_bits(regs) == 0
    assert regs.read(model.ADDR_STATUS) == status

    # Search that ends while presetn is low
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)
    regs.preset()
    regs.snapshot(status)
    assert irq_bits(regs) == 0


def test_release_13_presetn_fault_is_gone():
    # Release 1.3 set IRQ_STATUS[0] here and raised irq once the enable was
    # written again after the reset.
    regs = model.RegisterFile()
    regs.snapshot(0)
    end_search(regs, model.STATUS_DONE)
    regs.write(model.ADDR_IRQ_STATUS, 0x1)
    regs.preset()
    regs.write(model.ADDR_IRQ_ENABLE, 0x3)
    for _ in range(3):
        regs.snapshot(model.STATUS_DONE)
    assert irq_bits(regs) == 0
    assert regs.irq == 0


@pytest.mark.parametrize("outcome", OUTCOMES)
def test_search_ending_after_first_snapshot_sets_bit(outcome):
    status, bit = OUTCOMES[outcome]
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)
    regs.preset()
    regs.snapshot(model.STATUS_BUSY)
    regs.snapshot(status)
    assert irq_bits(regs) == bit


def test_clear_by_writing_one():
    regs = model.RegisterFile()
    regs.snapshot(0)
    end_search(regs, model.STATUS_DONE)
    end_search(regs, model.STATUS_ABORTED)
    assert irq_bits(regs) == 0x3

    for data, left in ((0x0, 0x3), (0x1, 0x2), (0xFFFFFFFC, 0x2), (0x2, 0x0)):
        regs.write(model.ADDR_IRQ_STATUS, data)
        assert irq_bits(regs) == left


def test_set_wins_over_clear():
    regs = model.RegisterFile()
    regs.snapshot(0)
    end_search(regs, model.STATUS_ABORTED)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)
    regs.snapshot(model.STATUS_DONE, clear=0x3)
    assert irq_bits(regs) == 0x1

    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY, clear=0x1)
    assert irq_bits(regs) == 0x0


def test_irq_is_or_of_enabled_bits():
    for bits in range(4):
        for enable in range(4):
            regs = model.RegisterFile()
            regs.snapshot(0)
            for status, bit in OUTCOMES.values():
                end_search(regs, status)
                if not bits & bit:
                    regs.write(model.ADDR_IRQ_STATUS, bit)
            regs.write(model.ADDR_IRQ_ENABLE, enable)
            expected = any(bits >> n & enable >> n & 1 for n in range(2))
            assert irq_bits(regs) == bits
            assert regs.irq == expected, f"IRQ_STATUS {bits} IRQ_ENABLE {enable}"


def test_irq_follows_enable_and_clear():
    regs = model.RegisterFile()
    regs.snapshot(0)
    end_search(regs, model.STATUS_ABORTED)
    assert regs.irq == 0
    regs.write(model.ADDR_IRQ_ENABLE, 0x2)
    assert regs.irq == 1
    regs.write(model.ADDR_IRQ_STATUS, 0x2)
    assert regs.irq == 0


def test_presetn_resets_interrupt_registers():
    regs = model.RegisterFile()
    regs.snapshot(0)
    end_search(regs, model.STATUS_DONE)
    regs.write(model.ADDR_IRQ_ENABLE, 0x3)
    assert regs.irq == 1
    regs.preset()
    assert (regs.read(model.ADDR_IRQ_ENABLE), irq_bits(regs), regs.irq) == (0, 0, 0)
    assert regs.read(model.ADDR_ID) == 0x43530101


def test_presetn_drops_held_start():
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)
    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.preset()
    assert (regs.starts, regs.start_held) == (1, False)

    regs.snapshot(model.STATUS_ABORTED)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    assert (regs.starts, regs.start_held) == (2, False)

def test_core_reset_keeps_bits_and_sets_nothing():
    regs = model.RegisterFile()
    regs.snapshot(0)
    end_search(regs, model.STATUS_DONE)
    regs.write(model.ADDR_IRQ_ENABLE, 0x3)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)

    regs.core_reset()
    assert regs.read(model.ADDR_STATUS) == 0
    assert (regs.read(model.ADDR_IRQ_ENABLE), irq_bits(regs), regs.irq) == (0x3, 0x1, 1)

    regs.write(model.ADDR_IRQ_STATUS, 0x1)
    regs.snapshot(0)
    regs.snapshot(0)
    assert irq_bits(regs) == 0

    end_search(regs, model.STATUS_DONE)
    assert irq_bits(regs) == 0x1


def test_abort_with_no_search_sets_nothing():
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
    regs.abort_handshake()
    regs.snapshot(0)
    assert irq_bits(regs) == 0

    end_search(regs, model.STATUS_DONE)
    regs.write(model.ADDR_IRQ_STATUS, 0x1)
    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
    regs.abort_handshake()
    regs.snapshot(model.STATUS_DONE)
    regs.snapshot(model.STATUS_DONE)
    assert irq_bits(regs) == 0
    assert regs.read(model.ADDR_STATUS) == model.STATUS_DONE


def test_start_without_abort_is_taken_at_once():
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    assert (regs.starts, regs.start_held) == (1, False)


def test_start_after_abort_waits_for_stopped_view():
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)
    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    assert (regs.starts, regs.start_held) == (1, True)

    # Other accesses go on during the wait
    regs.write(model.ADDR_IRQ_ENABLE, 0x2)
    assert regs.read(model.ADDR_IRQ_ENABLE) == 0x2

    regs.snapshot(model.STATUS_ABORTED)
    assert regs.start_held

    # A snapshot requested before the handshake completed does not count
    regs.request_snapshot()
    regs.abort_handshake()
    regs.snapshot(model.STATUS_ABORTED)
    assert regs.start_held

    regs.snapshot(model.STATUS_ABORTED)
    assert (regs.starts, regs.start_held) == (2, False)
    assert irq_bits(regs) == 0x2
    assert regs.irq == 1


def test_start_wait_needs_busy_low():
    regs = model.RegisterFile()
    regs.snapshot(model.STATUS_BUSY)
    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.abort_handshake()
    regs.snapshot(model.STATUS_BUSY)
    assert regs.start_held
    regs.snapshot(model.STATUS_ABORTED)
    assert (regs.starts, regs.start_held) == (1, False)


def test_start_after_abort_with_no_search_waits():
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    assert regs.start_held
    regs.abort_handshake()
    regs.snapshot(0)
    assert (regs.starts, regs.start_held, irq_bits(regs)) == (1, False, 0)


def test_core_reset_ends_start_wait():
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.snapshot(model.STATUS_BUSY)
    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    regs.core_reset()
    assert (regs.starts, regs.start_held) == (1, False)

    regs.write(model.ADDR_CTRL, model.CTRL_START)
    assert (regs.starts, regs.start_held) == (2, False)


def test_start_and_abort_together_is_abort():
    regs = model.RegisterFile()
    regs.snapshot(0)
    regs.write(model.ADDR_CTRL, model.CTRL_START | model.CTRL_ABORT)
    assert regs.starts == 0
    regs.write(model.ADDR_CTRL, model.CTRL_START)
    assert regs.start_held
