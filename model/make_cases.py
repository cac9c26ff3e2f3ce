#!/usr/bin/env python3
# ============================================================================
# make_cases.py           writes the testbench cases from the model
# ============================================================================

import cmath
import math
import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from loksa_model import (NUM_BEAMS, Chip, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,  # noqa: E402
                         REG_BUF_ENS, REG_DROP_COUNT, REG_LOST_COUNT, REG_MALFORMED, REG_OUTWIN_COUNT,
                         REG_MISSED_PINGS, REG_ENS_COUNT, SETTING_NAMES, SETTING_RESET, sample_word)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
HEADER = "// written by model/make_cases.py from the reference model; do not edit\n"

# script operations, one 48-bit line each: op, address, mask or argument, data
OP_WRITE, OP_EXPECT, OP_RANGE, OP_SETTINGS, OP_PING, OP_POLL, OP_RESULTS, OP_PIN = 1, 2, 3, 4, 5, 6, 7, 8
OP_BTCHECK, OP_DELAY, OP_SYNC, OP_STREAM, OP_JOIN, OP_BUFENS, OP_HOOK, OP_MARK = 9, 10, 11, 12, 13, 14, 15, 16
OP_CONSERVE, OP_PERIOD, OP_TXSHAPE, OP_RISES, OP_CHIP_RST, OP_MISSED, OP_END = 17, 18, 19, 20, 21, 22, 255

# ping flags
PING_SYNC, PING_LATENCY, PING_RATE, PING_BACKGROUND, PING_CHASE = 1, 2, 4, 8, 16

# pins for OP_PIN
PIN_ENS_READY, PIN_IRQ, PIN_TX_GATE, PIN_TX_BLANK, PIN_TX_IDLE = 0, 1, 2, 3, 4

CTRL_RUN, CTRL_COMMIT, CTRL_CORE_RST, CTRL_SMP_RST, CTRL_RELEASE = 1, 2, 4, 8, 16
STATUS_CFG_PENDING, STATUS_CFG_ERR, STATUS_EST_BUSY, STATUS_BUF_HELD, STATUS_PING_ACTIVE = 1, 2, 4, 8, 32

VALID = 1 << 16
GATE_LAST = 1 << 17

QUICK_TX = dict(tx_code=0x000B, tx_code_bits=3, tx_chip_len=1, tx_repeats=1, tx_beam=2, blank_len=2, sync_en=1)

JANUS = [[0x2000, -0x2000, 0, 0],
         [0, 0, 0x2000, -0x2000],
         [0x1000, 0x1000, 0x1000, 0x1000],
         [0x1000, 0x1000, -0x1000, -0x1000]]


# ----------------------------------------------------------------------------
# Echo samples
# ----------------------------------------------------------------------------

def limit12(value):
    return max(-2048, min(2047, int(round(value))))


def echo(rng, length, step, amplitude, noise=0.0, phase=0.0):
    """One beam's window samples: a phasor turning by step (in turns) each sample."""
    out = []
    for k in range(length):
        a = amplitude(k) if callable(amplitude) else amplitude
        x = a * cmath.exp(2j * math.pi * (phase + step * k))
        out.append((limit12(x.real + rng.gauss(0, noise)), limit12(x.imag + rng.gauss(0, noise))))
    return out


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def full_scale(length):
    """A quarter turn a sample at full scale, with -2048 where the sign is negative."""
    corners = [(2047, 2047), (-2048, 2047), (-2048, -2048), (2047, -2048)]
    return [corners[k % 4] for k in range(length)]


def words_of(beams, rng, order="pairs", gaps=0.0, reserved=True):
    """Sample words of four beams' sample lists, interleaved by order, with idle cycles."""
    words = []
    length = max(len(b) for b in beams)
    for k in range(length):
        present = [b for b in range(NUM_BEAMS) if k < len(beams[b])]
        if order == "pairs":
            seq = [(b, q) for b in present for q in (0, 1)]
        elif order == "mixed":
            seq = [(b, 0) for b in present[:2]] + [(b, 1) for b in present[:2]]
            seq += [(b, 0) for b in present[2:]] + [(b, 1) for b in present[2:]]
        else:
            pending = {b: 0 for b in present}
            seq = []
            while pending:
                b = rng.choice(sorted(pending))
                seq.append((b, pending[b]))
                pending[b] += 1
                if pending[b] == 2:
                    del pending[b]
        for b, q in seq:
            if gaps and rng.random() < gaps:
                words.append(0)
            i, qv = beams[b][k]
            spare = rng.randint(0, 1) if reserved else 0
            words.append(VALID | sample_word(b, q, qv if q else i, spare))
    return words


def uneven_words(beams, rng, weights):
    """Complete samples, each beam's in order, with the beam of every next sample drawn by weight."""
    taken = [0] * NUM_BEAMS
    words = []
    while any(taken[b] < len(beams[b]) for b in range(NUM_BEAMS)):
        left = [b for b in range(NUM_BEAMS) if taken[b] < len(beams[b])]
        b = rng.choices(left, [weights[x] for x in left])[0]
        i, q = beams[b][taken[b]]
        words += [VALID | sample_word(b, 0, i), VALID | sample_word(b, 1, q)]
        taken[b] += 1
    return words


def mark_gate_end(words, sample_index):
    """Flags the word that completes sample sample_index of the last beam to get there."""
    counts = [0] * NUM_BEAMS
    pending = [False] * NUM_BEAMS
    last = None
    for n, word in enumerate(words):
        if not word & VALID:
            continue
        beam = (word >> 14) & 3
        if not (word >> 13) & 1:
            pending[beam] = True
        elif pending[beam]:
            pending[beam] = False
            counts[beam] += 1
            if counts[beam] == sample_index + 1:
                last = n
    assert last is not None
    words[last] |= GATE_LAST
    return words


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.chip = Chip()
        self.script = []
        self.settings = []
        self.stream = []
        self.segments = []
        self.expected = []
        self.bt = []

    def op(self, code, addr=0, arg=0, data=0):
        self.script.append((code, addr & 0xFF, arg & 0xFFFF, data & 0xFFFF))

    # registers
    def write(self, addr, value):
        self.op(OP_WRITE, addr, 0, value)
        self.chip.write(addr, value)

    def setup(self, **values):
        first = len(self.settings)
        for name, value in values.items():
            if name == "matrix":
                for k in range(16):
                    self.settings.append((0x30 + k, value[k // 4][k % 4] & 0xFFFF))
            else:
                self.settings.append((SETTING_NAMES[name], value & 0xFFFF))
        for addr, value in self.settings[first:]:
            self.chip.write(addr, value)
        self.op(OP_SETTINGS, 0, first, len(self.settings) - first)

    def ctrl(self, value):
        self.write(REG_CTRL, value)

    def expect(self, addr, value, mask=0xFFFF):
        self.op(OP_EXPECT, addr, mask, value & mask)

    def expect_range(self, addr, low, high):
        self.op(OP_RANGE, addr, low, high)

    def counters(self, lost=0):
        self.expect(REG_LOST_COUNT, lost)
        self.expect(REG_MALFORMED, self.chip.pairing.malformed)
        self.expect(REG_OUTWIN_COUNT, self.chip.outwin)
        self.expect(REG_MISSED_PINGS, 0)
        self.expect(REG_ENS_COUNT, self.chip.ens_count)
        self.expect(REG_DROP_COUNT, self.chip.drop_count)

    def pin(self, which, level, wait_100ns=0):
        self.op(OP_PIN, which, wait_100ns, level)

    def wait_idle(self):
        self.op(OP_POLL, REG_STATUS, STATUS_PING_ACTIVE, 0)

    def wait_estimate(self):
        self.op(OP_POLL, REG_STATUS, STATUS_EST_BUSY | STATUS_PING_ACTIVE, 0)

    def mark(self):
        self.op(OP_MARK)

    def tx_shape(self, cfg=None):
        """Transmit settings that the bench holds the next pings to; None turns the check off."""
        first = len(self.settings)
        if cfg is not None:
            self.settings += [(0x18, cfg.tx_code), (0x19, cfg.tx_code_bits), (0x1A, cfg.tx_chip_len),
                              (0x1B, cfg.tx_repeats), (0x1C, cfg.tx_beam), (0x1D, cfg.blank_len)]
        self.op(OP_TXSHAPE, 0, first, len(self.settings) - first)

    def period(self, first, count, cycles):
        self.op(OP_PERIOD, count, first, cycles)

    def chip_reset(self, cycles=5):
        self.op(OP_CHIP_RST, 0, 0, cycles)
        self.chip.reset()

    # sample words
    def segment(self, words):
        self.segments.append((len(self.stream), len(words)))
        self.stream.extend(words)
        return len(self.segments) - 1

    def window(self):
        cfg, gate = self.chip.next_ping()
        return cfg, gate, cfg.window_length(gate)

    def ping_words(self, beams, order="pairs", gaps=0.0, extra=0):
        """Words of one ping from the four beams' window samples, plus extra samples after the close."""
        cfg, gate, length = self.window()
        for b in range(NUM_BEAMS):
            assert len(beams[b]) == length + extra
        words = words_of(beams, self.rng, order, gaps)
        if cfg.bt_en:
            mark_gate_end(words, cfg.long_lag + gate + cfg.bt_len - 1)
        return words

    def ping(self, words=None, segment=None, flags=PING_SYNC, bt_check=True, estimator_busy=False):
        if segment is None:
            segment = self.segment(words)
        start, count = self.segments[segment]
        sent = [w & 0xFFFF for w in self.stream[start:start + count] if w & VALID]
        # A triggered ping starts inside the operation, so its transmit shape is known before.
        if flags & PING_SYNC:
            self.tx_shape(self.window()[0])
        self.op(OP_PING, flags, 0, segment)
        if flags & PING_SYNC:
            self.tx_shape(None)
        bt = self.chip.ping(sent, estimator_busy)
        if bt is not None and bt_check:
            self.bt_check(bt)
        return segment

    def bt_check(self, regs):
        self.op(OP_BTCHECK)
        for addr in range(0x40, 0x47):
            value = regs[addr]
            self.bt.append((0, 0) if value is None else (0xFFFF, value))

    def outside(self, words, overdrive=False, fast=False):
        segment = self.segment(words)
        self.op(OP_STREAM, int(overdrive) | 2 * int(fast), 0, segment)
        if not overdrive:
            self.chip.words_outside([w & 0xFFFF for w in words if w & VALID])
        return segment

    def results(self, first_word, count):
        for n in range(first_word, first_word + count):
            assert self.chip.result[n] is not None, f"{self.name}: result word {n} is not known"
            self.expected.append(self.chip.result[n])
        self.op(OP_RESULTS, first_word, 0, count)

    def all_results(self):
        self.results(0, 2 * self.chip.ensemble_cfg.num_cells)

    def buf_ens(self):
        self.op(OP_BUFENS, 0, 0, self.chip.buf_ens)

    def release(self):
        self.ctrl(CTRL_RUN | CTRL_RELEASE)

    def start(self, run_ping_words=None):
        """Commit and set RUN: the first ping starts on RUN, since the reset set has SYNC_EN = 0."""
        self.ctrl(CTRL_COMMIT)
        self.expect(REG_STATUS, STATUS_CFG_PENDING, 0x00FF)
        self.mark()
        self.ctrl(CTRL_RUN)

    def write_files(self):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        self.op(OP_END)
        files = {
            "script.hex": [f"{c:02X}{a:02X}{m:04X}{d:04X}" for c, a, m, d in self.script],
            "settings.hex": [f"{a:02X}{v:04X}" for a, v in self.settings] or ["000000"],
            "stream.hex": [f"{w:05X}" for w in self.stream] or ["00000"],
            "pings.hex": [f"{s:06X}{n:06X}" for s, n in self.segments] or ["000000000000"],
            "results.hex": [f"{r:016X}" for r in self.expected] or ["0" * 16],
            "bt.hex": [f"{m:04X}{v:04X}" for m, v in self.bt] or ["00000000"],
        }
        # bench memory depths: a longer file would be cut short without a word
        depths = {"script.hex": 4096, "settings.hex": 4096, "stream.hex": 65536, "pings.hex": 1024,
                  "results.hex": 1024, "bt.hex": 1024}
        for name, lines in files.items():
            assert len(lines) <= depths[name], f"{self.name}: {name} has {len(lines)} lines, the bench holds {depths[name]}"
            (folder / name).write_text(HEADER + "\n".join(lines) + "\n")
        sizes = {name: len(lines) for name, lines in files.items()}
        print(f"{self.name:12s} script {sizes['script.hex']:5d}  stream {sizes['stream.hex']:6d}  "
              f"results {sizes['results.hex']:4d}  bt {sizes['bt.hex']:3d}")


def beams_for(case, steps, amplitude=900, noise=40, extra=0):
    _, _, length = case.window()
    return [echo(case.rng, length + extra, steps[b], amplitude, noise, case.rng.random()) for b in range(NUM_BEAMS)]


def bottom_beams(case, steps, edges, weak=20, strong=1100, noise=6, burst=None):
    """Water echo up to each beam's edge (range index), bottom echo from it; None for no bottom.
    With burst, the bottom echo lasts that many samples and the water echo returns."""
    cfg, _, length = case.window()
    beams = []
    for b in range(NUM_BEAMS):
        edge = edges[b]
        last = None if edge is None or burst is None else edge + burst
        level = (lambda k, e=edge, f=last: strong if e is not None and k - cfg.long_lag >= e
                 and (f is None or k - cfg.long_lag < f) else weak)
        beams.append(echo(case.rng, length, steps[b], level, noise, case.rng.random()))
    return beams


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 11)
    case.setup(cell_len=16, num_cells=8, short_lag=4, lag_mult=4, shift=0, ens_pings=4,
               vel_scale=0x0300, corr_min=0, amp_min=0, bt_en=1, bt_start=100, bt_len=24,
               bt_thresh=0x0800, bt_lead=8, matrix=JANUS, **QUICK_TX)
    case.write(REG_IRQ_ENABLE, 0x0002)
    case.start()
    steps = [0.011, -0.017, 0.023, -0.006]
    for n in range(8):
        cfg, gate, _ = case.window()
        edges = [gate + 6 + n % 3, gate + 9, gate + 7, gate + 11 - n % 2]
        beams = bottom_beams(case, steps, edges, weak=300, strong=1500, noise=30)
        flags = PING_RATE | PING_LATENCY | (0 if n == 0 else PING_SYNC)
        case.ping(case.ping_words(beams), flags=flags)
        case.write(REG_IRQ_STATUS, 0x0002)
        case.wait_idle()
        if n % 4 == 3:
            case.wait_estimate()
            case.pin(PIN_ENS_READY, 1, 100)
            case.all_results()
            case.buf_ens()
            case.release()
    case.counters()
    return case


def case_bottom():
    case = Case("bottom", 12)
    matrix = [[0x7FFF, 0x7FFF, 0, 0], [0, 0, 0x4000, -0x4000], [-0x8000, 0x1000, 0x1000, 0x1000], [0x1000, 0x1000, -0x1000, -0x1000]]
    case.setup(cell_len=8, num_cells=2, short_lag=2, lag_mult=3, shift=2, ens_pings=2,
               vel_scale=0xFFFF, bt_en=1, bt_start=10, bt_len=32, bt_thresh=0x0040, bt_lead=6,
               matrix=matrix, **QUICK_TX)
    case.write(REG_IRQ_ENABLE, 0x0002)
    case.start()
    steps = [0.21, -0.12, 0.05, -0.31]
    plans = [
        lambda g: [g + 3, g + 5, g + 4, g + 6],
        lambda g: [g + 7, g + 4, g + 9, None],
        lambda g: [None, None, None, None],
        lambda g: [g, g + 1, g + 3, g + 2],
        lambda g: [g + 2, g + 3, g + 1, g + 5],
        lambda g: [g + 30, g + 31, g + 20, g + 25],
        lambda g: [None, None, None, g + 31],
        lambda g: [g + 4, None, g + 31, g + 12],
    ]
    for n, plan in enumerate(plans):
        _, gate, _ = case.window()
        # short bottom echoes in the last plan: a beam sums from its own edge to the gate's end
        beams = bottom_beams(case, steps, plan(gate), burst=3 if n == len(plans) - 1 else None)
        flags = PING_LATENCY | (0 if n == 0 else PING_SYNC)
        case.ping(case.ping_words(beams, order="mixed"), flags=flags)
        case.expect(REG_IRQ_STATUS, 0x0002, 0x0002)
        case.pin(PIN_IRQ, 1)
        case.write(REG_IRQ_STATUS, 0x0002)
        case.pin(PIN_IRQ, 0, 5)
        case.chip.irq_status &= ~2
        case.wait_idle()
        if n % 2 == 1:
            case.wait_estimate()
            case.all_results()
            case.release()
    case.expect(REG_STATUS, (case.chip.bt_regs[0x46] & 1) << 4, 0x0010)

    # A long lag of 256 and a gate from range index 0. Each ping ends on a strong echo and
    # starts on a weak one of other steps, so a lag product that reached into the previous
    # ping's samples would change both the cells and the gate.
    case.setup(cell_len=4, num_cells=6, short_lag=64, lag_mult=4, shift=0, ens_pings=3, vel_scale=0x0400,
               bt_en=1, bt_start=0, bt_len=20, bt_thresh=0x0800, bt_lead=8, matrix=JANUS)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    for n in range(3):
        cfg, gate, length = case.window()
        assert (cfg.long_lag, gate) == (256, 0)
        edges = [(n + b) % 4 for b in range(NUM_BEAMS)]
        beams = []
        for b in range(NUM_BEAMS):
            head = echo(case.rng, length, 0.19 - 0.11 * b + 0.05 * n, 120, 8, case.rng.random())
            tail = echo(case.rng, length, (-0.04 + 0.03 * b) * (1 - 2 * (n % 2)), 1700, 20, case.rng.random())
            split = cfg.long_lag + edges[b]
            beams.append(head[:split] + tail[split:])
        case.ping(case.ping_words(beams), flags=PING_SYNC | PING_LATENCY)
        assert case.chip.gate == 0 and case.chip.bt_regs[0x44] == 0
        case.write(REG_IRQ_STATUS, 0x0002)
        case.chip.irq_status &= ~2
        case.wait_idle()
    case.wait_estimate()
    case.all_results()
    case.release()
    case.counters()

    # A new set whose first ping starts while the last bottom-track result of the old set is
    # still on its way. The gate ends each window, SYNC_IN is pulsed from the last word on,
    # and the new ping's bottom velocities must use its own LAG_MULT and VEL_SCALE.
    case.setup(cell_len=4, num_cells=2, short_lag=2, lag_mult=3, shift=0, ens_pings=2, vel_scale=0x4000,
               bt_en=1, bt_start=4, bt_len=12, bt_thresh=0x0040, bt_lead=2, matrix=JANUS)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    steps = [0.07, -0.05, 0.03, -0.09]
    _, gate, _ = case.window()
    case.ping(case.ping_words(bottom_beams(case, steps, [gate + 2, gate + 3, gate + 1, gate + 4])), flags=PING_SYNC)
    case.write(REG_IRQ_STATUS, 0x0002)
    case.chip.irq_status &= ~2
    case.wait_idle()
    case.setup(lag_mult=5, vel_scale=0x2A00, bt_start=6, bt_len=10, bt_lead=3)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    _, gate, _ = case.window()
    case.ping(case.ping_words(bottom_beams(case, steps, [gate + 1, gate + 2, gate + 3, gate + 2])),
              flags=PING_SYNC | PING_CHASE, bt_check=False)
    cfg, gate, _ = case.window()
    assert (cfg.lag_mult, cfg.vel_scale, gate) == (5, 0x2A00, 6)
    case.ping(case.ping_words(bottom_beams(case, steps, [gate + 2, gate + 1, gate + 4, gate + 3])), flags=0)
    case.wait_idle()
    case.op(OP_MISSED, 0, 0, 0)
    case.wait_estimate()
    case.all_results()
    return case


def small_setup(case, **more):
    values = dict(cell_len=4, num_cells=2, short_lag=1, lag_mult=2, shift=0, ens_pings=1, vel_scale=0x0200, matrix=JANUS)
    values.update(QUICK_TX)
    values.update(more)
    case.setup(**values)


def case_core_reset():
    case = Case("core_reset", 13)
    long_tx = dict(tx_code=0xB38F, tx_code_bits=15, tx_chip_len=8, tx_repeats=2)

    # clean ping
    small_setup(case, **long_tx)
    case.start()
    case.ping(case.ping_words(beams_for(case, [0.05, 0.1, -0.1, 0.2])), flags=0)
    case.wait_estimate()
    case.all_results()
    case.release()

    # core reset in mid-transmit, outputs idle at the next step
    case.op(OP_HOOK, 1)

    # back-to-back frames across the end of the reset
    case.op(OP_HOOK, 2)

    # core reset in mid-window with sample traffic
    case.chip.reset()
    small_setup(case, **long_tx)
    case.start()
    case.op(OP_PING, PING_BACKGROUND, 0, case.segment(case.ping_words(beams_for(case, [0.05, 0.1, -0.1, 0.2]))))
    case.op(OP_DELAY, 0, 0, 1500)
    case.ctrl(CTRL_CORE_RST)
    case.op(OP_JOIN)
    # At most the words of 16 + 8 core cycles (200 ns at 32 MHz, 7 words) fall between the
    # counter's own reset and the FIFO's release, so a small count is all that can be seen.
    case.expect_range(REG_LOST_COUNT, 0, 8)
    case.expect_range(REG_MALFORMED, 0, 2)
    case.chip.reset()

    # reset values after a quiet core reset
    case.ctrl(CTRL_CORE_RST)
    case.op(OP_DELAY, 0, 0, 500)
    case.expect(0x00, 0x4C4B)
    for addr in [0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B] + list(range(0x40, 0x47)):
        case.expect(addr, 0)
    for addr, value in SETTING_RESET.items():
        case.expect(addr, value)
    case.pin(PIN_ENS_READY, 0)
    case.pin(PIN_TX_IDLE, 1)

    # clean ensemble after the resets
    small_setup(case, cell_len=5, num_cells=3)
    case.start()
    case.ping(case.ping_words(beams_for(case, [0.03, -0.07, 0.11, -0.13])), flags=0)
    case.wait_estimate()
    case.all_results()
    case.counters()
    return case


def case_smp_reset():
    case = Case("smp_reset", 14)

    # a lone I word before a quiet sample reset is cleared, so its Q is malformed
    case.outside([VALID | sample_word(2, 0, 77)])
    case.op(OP_DELAY, 0, 0, 300)
    case.ctrl(CTRL_SMP_RST)
    case.op(OP_DELAY, 0, 0, 1000)
    case.outside([VALID | sample_word(2, 1, -55), VALID | sample_word(1, 0, 12), VALID | sample_word(1, 1, 13)])
    case.expect(REG_MALFORMED, case.chip.pairing.malformed)
    case.expect(REG_OUTWIN_COUNT, case.chip.outwin)
    case.expect(REG_LOST_COUNT, 0)
    assert (case.chip.pairing.malformed, case.chip.outwin) == (1, 1)

    small_setup(case, cell_len=8, num_cells=4, short_lag=2)
    case.start()
    steps = [0.04, -0.09, 0.13, -0.02]
    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    case.wait_estimate()
    case.all_results()
    case.release()

    # sample reset in mid-window: the window closes on padding samples
    _, _, length = case.window()
    beams = beams_for(case, steps, extra=8)
    words = words_of(beams, case.rng, "pairs")
    case.op(OP_MARK, 1)
    case.op(OP_PING, PING_SYNC | PING_BACKGROUND, 0, case.segment(words))
    case.op(OP_DELAY, 0, 0, 2500)
    case.ctrl(CTRL_RUN | CTRL_SMP_RST)
    case.op(OP_JOIN)
    case.wait_idle()
    # Every word sent is a sample word of the window, a lost or malformed word, or part of an
    # out-of-window sample, except the pending I word cleared with the pairing (the words come
    # in pairs, so one at most) and the words inside the FIFO when it is reset (two at most,
    # since a word crosses within about two word periods).
    case.op(OP_CONSERVE, 0, 3, 2 * NUM_BEAMS * length)
    # The reset lasts 16 core cycles (136 ns), so at least four words at 32 MHz arrive while it
    # is held. The sample side leaves reset on the second SMP_CLK edge after it and takes words
    # again only once its synchronizer shows the core side out of reset, two edges later, so
    # at least eight words are lost. Its assertion and release each cross into the sample
    # domain (three SMP_CLK periods at most) and the release back into the core (three core
    # cycles), 350 ns in all, so no more than 12 words are lost.
    case.expect_range(REG_LOST_COUNT, 8, 12)
    case.expect_range(REG_MALFORMED, 0, 2)
    case.chip.unknown_ping()
    case.expect(0x10, 8)
    case.expect(0x11, 4)
    case.expect(0x12, 2)
    case.expect(REG_ENS_COUNT, case.chip.ens_count)
    case.wait_estimate()
    case.pin(PIN_ENS_READY, 1, 50)
    case.release()

    # resets swept across the word phase, outside any window
    case.op(OP_HOOK, 3)

    # a clean ensemble afterwards
    case.ping(case.ping_words(beams_for(case, steps)), flags=PING_SYNC)
    case.wait_estimate()
    case.all_results()
    case.buf_ens()
    case.expect(REG_ENS_COUNT, case.chip.ens_count)
    return case


def case_spi_reset():
    case = Case("spi_reset", 15)
    small_setup(case, cell_len=16, num_cells=6, short_lag=3, lag_mult=3)
    case.start()
    steps = [0.02, 0.06, -0.04, -0.08]
    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    case.wait_estimate()
    case.pin(PIN_ENS_READY, 1, 10)

    # aborted frames during a window with sample traffic, while the buffer is held
    case.op(OP_PING, PING_SYNC | PING_BACKGROUND, 0, case.segment(case.ping_words(beams_for(case, steps))))
    case.op(OP_HOOK, 5)
    case.op(OP_JOIN)
    case.chip.ping([w & 0xFFFF for w in case.stream[case.segments[-1][0]:] if w & VALID])
    case.chip.write(0x18, 0x5A3C)
    case.wait_estimate()
    case.expect(REG_DROP_COUNT, 1)
    case.all_results()
    case.release()

    # the core runs on undisturbed
    case.ping(case.ping_words(beams_for(case, steps)), flags=PING_SYNC)
    case.wait_estimate()
    case.all_results()
    case.expect(0x18, 0x5A3C)
    case.counters()
    return case


def case_spi_phase():
    case = Case("spi_phase", 16)
    case.op(OP_HOOK, 6)

    # unnamed bits and unlisted addresses read 0
    for addr, value, seen in [(REG_IRQ_ENABLE, 0xFFFF, 0x000F), (0x1C, 0xFFFF, 0x0003), (0x17, 0xFFFE, 0x0000),
                              (0x21, 0xFFFE, 0x0000), (REG_CTRL, 0x00E0, 0x0000), (0x0C, 0x1234, 0x0000),
                              (0x2F, 0x1234, 0x0000), (0x47, 0x1234, 0x0000), (0xFF, 0x1234, 0x0000)]:
        case.write(addr, value)
        case.expect(addr, seen)
    case.write(REG_IRQ_ENABLE, 0)
    small_setup(case)
    case.start()
    case.ping(case.ping_words(beams_for(case, [0.1, 0.2, 0.3, 0.4])), flags=0)
    case.wait_estimate()
    case.all_results()
    case.counters()
    return case


def case_long_cell():
    case = Case("long_cell", 17)
    # The longest cell the specification allows is 65,535 samples, 16 ms a ping at 4 MS/s, far
    # beyond the run time. 4,104 samples is the shortest cell at which a full-scale sum passes
    # 2^35, so it still shows a cell integrator narrower than the specification's 41 bits.
    case.setup(cell_len=4104, num_cells=1, short_lag=1, lag_mult=2, shift=9, ens_pings=2,
               vel_scale=0x0100, matrix=JANUS, **QUICK_TX)
    case.start()
    _, _, length = case.window()
    full = full_scale(length)
    segment = case.segment(words_of([full] * 4, case.rng, "pairs", reserved=False))
    case.ping(segment=segment, flags=0)
    case.wait_idle()
    case.ping(segment=segment, flags=PING_SYNC)
    case.wait_estimate()
    case.all_results()
    case.release()

    # 256 pings with CELL_LEN x ENS_PINGS = 2^12, so the effective shift is 4 and every sum
    # ends within 0.1% of 2^31. The cell is kept short to fit 256 pings into the run.
    case.setup(cell_len=16, num_cells=1, shift=0, ens_pings=256)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    _, _, length = case.window()
    segment = case.segment(words_of([full_scale(length)] * 4, case.rng, "mixed", reserved=False))
    for _ in range(256):
        case.ping(segment=segment, flags=PING_SYNC)
        case.wait_idle()
    case.wait_estimate()
    case.all_results()
    case.release()

    # -2048 in both components of every sample, taken as -2047, over 256 pings: every sum ends
    # just below 2^31 at phase 0, and a wrapped sum would read half a turn or a negative power.
    segment = case.segment(words_of([[(-2048, -2048)] * length] * 4, case.rng, "pairs", reserved=False))
    for _ in range(256):
        case.ping(segment=segment, flags=PING_SYNC)
        case.wait_idle()
    for b in range(NUM_BEAMS):
        r1re, r1im, rnre, rnim, power = case.chip.sums[b][0]
        assert r1re == rnre == power == 256 * 2 * 2047 ** 2 and r1im == rnim == 0
    case.wait_estimate()
    case.all_results()
    assert case.chip.result[0] == 0
    case.release()

    # An echo of two counts at -3 degrees a sample in a 1,333-sample cell, rounded as a receiver
    # gives it. The effective shift is 3, so the short and long lags keep their phase, where a
    # shift of 11 would leave 2 - 1j, at -26.6 degrees.
    case.setup(cell_len=1333, num_cells=1, short_lag=1, lag_mult=2, shift=0, ens_pings=1, vel_scale=0xFFFF,
               matrix=[[0x4000 if r == j else 0 for j in range(4)] for r in range(4)])
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    _, _, length = case.window()
    weak = [[(limit12(2 * math.cos(start + math.radians(-3.0) * k) + case.rng.gauss(0, 0.3)),
              limit12(2 * math.sin(start + math.radians(-3.0) * k) + case.rng.gauss(0, 0.3)))
             for k in range(length)] for start in [case.rng.random() * 2 * math.pi for _ in range(NUM_BEAMS)]]
    case.ping(case.ping_words(weak), flags=PING_SYNC)
    assert case.chip.ensemble_cfg.eff_shift == 3
    for r in range(4):
        # -6 degrees over the long lag is -1,092 in 2^16 a turn
        assert -1200 < signed16(case.chip.result[0] >> (48 - 16 * r)) < -990
    case.wait_estimate()
    case.all_results()
    case.counters()
    return case


def case_est_overlap():
    case = Case("est_overlap", 18)
    small_setup(case, num_cells=128, cell_len=4)
    case.start()
    steps = [0.07, -0.05, 0.09, -0.11]
    words = case.ping_words(beams_for(case, steps, amplitude=700, noise=60))
    case.ping(words, flags=0)
    # Wait for the window's close only: the matrix is rewritten, committed and the next window
    # opened while the 128 cells are still being estimated. Its beams come in random order,
    # so the lanes hold the beam SRAMs in runs that delay the estimator's reads.
    case.op(OP_DELAY, 0, 0, 400)
    case.write(0x30, 0x3000)
    case.write(0x39, -0x2800)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    first_results = list(case.chip.result)
    case.op(OP_PING, PING_SYNC | PING_BACKGROUND, 0,
            case.segment(case.ping_words(beams_for(case, steps, amplitude=700, noise=60), order="random")))
    case.op(OP_HOOK, 7)
    case.expect(REG_STATUS, STATUS_PING_ACTIVE, STATUS_CFG_PENDING | STATUS_PING_ACTIVE)
    # Three groups of eight words are read, so that the release comes about 25 us before
    # the second window closes. A longer read would let that ensemble end while the buffer
    # is held.
    case.pin(PIN_ENS_READY, 1, 400)
    case.results(0, 8)
    case.results(124, 8)
    case.results(248, 8)
    case.expect(REG_STATUS, 0, STATUS_CFG_PENDING)
    case.release()
    case.op(OP_JOIN)
    case.chip.ping([w & 0xFFFF for w in case.stream[case.segments[-1][0]:] if w & VALID])
    assert case.chip.result != first_results
    case.wait_estimate()
    case.pin(PIN_ENS_READY, 1, 100)
    case.results(0, 8)
    case.results(250, 6)
    case.counters()
    return case


def case_mid_ensemble():
    case = Case("mid_ensemble", 19)
    small_setup(case, cell_len=8, num_cells=4, short_lag=2, lag_mult=2, ens_pings=3, vel_scale=0x0180)
    case.start()
    steps = [0.03, 0.08, -0.06, 0.12]
    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    case.wait_idle()

    # a new set committed after the first ping waits for the next ensemble
    case.setup(cell_len=5, num_cells=3, short_lag=3, lag_mult=3, ens_pings=2, vel_scale=0x0400,
               tx_code_bits=5, blank_len=3, matrix=[[0x4000, 0, 0, 0], [0, -0x4000, 0, 0], [0, 0, 0x2000, 0x2000], [0, 0, 0, 0x4000]])
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    case.expect(REG_STATUS, STATUS_CFG_PENDING, 0x00FF)
    case.expect(0x11, 3)
    for _ in range(2):
        case.ping(case.ping_words(beams_for(case, steps)), flags=PING_SYNC)
        case.wait_idle()
    case.expect(REG_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING)
    case.wait_estimate()
    case.all_results()
    case.release()
    for _ in range(2):
        case.ping(case.ping_words(beams_for(case, steps)), flags=PING_SYNC)
        case.wait_idle()
    case.expect(REG_STATUS, 0, STATUS_CFG_PENDING)
    case.wait_estimate()
    case.all_results()
    case.release()

    # a refused set leaves nothing pending
    case.setup(short_lag=100, lag_mult=6)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    case.expect(REG_STATUS, STATUS_CFG_ERR, STATUS_CFG_ERR | STATUS_CFG_PENDING)

    # two commits before a first ping: the later set wins, with limited values and timer pings
    case.setup(short_lag=2, lag_mult=2, cell_len=6, num_cells=2)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    case.setup(cell_len=3, num_cells=0, short_lag=1, lag_mult=1, ens_pings=3, sync_en=0, ping_period=1)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    case.expect(REG_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING)
    case.ping(case.ping_words(beams_for(case, steps)), flags=PING_SYNC)
    for _ in range(2):
        case.ping(case.ping_words(beams_for(case, steps), order="random", gaps=0.1), flags=0)
    # Timer pings come every 1,024 cycles; RUN is cleared before the next one.
    case.ctrl(0)
    case.wait_estimate()
    case.all_results()
    case.expect(REG_MISSED_PINGS, 0)
    case.counters()
    return case


def case_hold():
    case = Case("hold", 20)
    small_setup(case, cell_len=6, num_cells=3, short_lag=1, lag_mult=3)
    case.write(REG_IRQ_ENABLE, 0x0005)
    case.start()
    steps = [0.15, -0.05, 0.25, -0.35]
    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    case.wait_estimate()
    case.pin(PIN_ENS_READY, 1, 10)
    case.pin(PIN_IRQ, 1)
    case.expect(REG_IRQ_STATUS, 0x0001)
    case.expect(REG_STATUS, STATUS_BUF_HELD, 0x00FF)
    case.write(REG_IRQ_STATUS, 0x0001)
    case.pin(PIN_IRQ, 0, 5)
    case.buf_ens()
    held = case.chip.buf_ens

    # the next ensemble ends while the buffer is held and is dropped
    case.ping(case.ping_words(beams_for(case, [0.3, 0.3, 0.3, 0.3])), flags=PING_SYNC)
    case.wait_estimate()
    case.pin(PIN_IRQ, 1, 10)
    case.expect(REG_IRQ_STATUS, 0x0004)
    case.expect(REG_DROP_COUNT, 1)
    case.expect(REG_ENS_COUNT, 2)
    case.op(OP_BUFENS, 0, 0, held)
    case.all_results()
    case.write(REG_IRQ_STATUS, 0x0004)
    case.pin(PIN_IRQ, 0, 5)

    # release, then a shorter ensemble that leaves the last cell's words as they were
    case.release()
    case.pin(PIN_ENS_READY, 0, 10)
    case.expect(REG_STATUS, 0, STATUS_BUF_HELD)
    case.setup(num_cells=2)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    case.ping(case.ping_words(beams_for(case, [-0.2, 0.1, 0.0, 0.4])), flags=PING_SYNC)
    case.wait_estimate()
    case.pin(PIN_ENS_READY, 1, 10)
    case.results(0, 6)
    case.buf_ens()
    case.expect(REG_IRQ_STATUS, 0x0001)
    case.counters()
    return case


def case_counters():
    case = Case("counters", 21)
    small_setup(case, tx_code_bits=15, tx_chip_len=4)
    steps = [0.1, -0.1, 0.2, -0.2]

    # samples before any ping, and malformed words
    rng = case.rng
    filler = words_of([[(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(3)] for _ in range(4)], rng)
    bad = [VALID | sample_word(1, 1, 5), VALID | sample_word(2, 0, 7), VALID | sample_word(2, 0, 9),
           VALID | sample_word(2, 1, 11), VALID | sample_word(3, 1, 3)]
    case.outside(filler + bad)
    case.expect(REG_OUTWIN_COUNT, case.chip.outwin)
    case.expect(REG_MALFORMED, case.chip.pairing.malformed)
    case.expect(REG_IRQ_STATUS, 0x0008, 0x0008)
    case.write(REG_IRQ_STATUS, 0x0008)
    case.write(REG_IRQ_ENABLE, 0x0008)
    case.pin(PIN_IRQ, 0, 5)
    case.start()

    # a first ping with malformed words inside the window and samples after the close
    beams = beams_for(case, steps, extra=3)
    words = words_of(beams, rng, "random", gaps=0.2)
    cut = len(words) // 3
    words = words[:cut] + [VALID | sample_word(0, 1, 100), VALID | sample_word(3, 0, 1)] + words[cut:]
    case.ping(words, flags=0)
    case.wait_idle()
    case.pin(PIN_IRQ, 1)
    case.expect(REG_OUTWIN_COUNT, case.chip.outwin)
    case.expect(REG_MALFORMED, case.chip.pairing.malformed)
    case.wait_estimate()
    case.all_results()
    case.release()

    # samples while the transmit burst is on, and a trigger in mid-window
    case.op(OP_SYNC)
    case.pin(PIN_TX_GATE, 1, 10)
    case.outside(words_of([[(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(2)] for _ in range(4)], rng))
    case.op(OP_PING, PING_BACKGROUND, 0, case.segment(case.ping_words(beams_for(case, steps))))
    case.op(OP_DELAY, 0, 0, 1000)
    case.op(OP_SYNC)
    case.op(OP_JOIN)
    start = case.segments[-1][0]
    case.chip.ping([w & 0xFFFF for w in case.stream[start:] if w & VALID])
    case.wait_idle()
    case.expect(REG_MISSED_PINGS, 1)
    case.expect(REG_OUTWIN_COUNT, case.chip.outwin)
    case.wait_estimate()
    case.all_results()
    case.expect(REG_LOST_COUNT, 0)
    case.release()

    # Eight words fit the empty FIFO at any rate, so bursts of eight at 250 MHz lose none.
    # A lone word before each burst moves the FIFO pointers on by one, so the bursts start
    # at every pointer position modulo four.
    for beam in range(NUM_BEAMS):
        case.outside([VALID | sample_word(beam, 0, rng.randint(-900, 900))])
        case.op(OP_DELAY, 0, 0, 200)
        burst = words_of([[(rng.randint(-900, 900), rng.randint(-900, 900))] for _ in range(4)], rng)
        case.outside(burst, overdrive=True, fast=True)
        case.chip.words_outside([w & 0xFFFF for w in burst])
        case.op(OP_DELAY, 0, 0, 200)
    case.expect(REG_LOST_COUNT, 0)
    case.expect(REG_MALFORMED, case.chip.pairing.malformed)
    case.expect(REG_OUTWIN_COUNT, case.chip.outwin)

    # Beams interleaved unevenly, so that a beam's samples come as close as the FIFO allows
    # and at every spacing against the sum updates of the cells before them
    small_setup(case, cell_len=4, num_cells=24, short_lag=1, lag_mult=2, ens_pings=2)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    for weights in ([4, 1, 1, 1], [3, 3, 1, 1]):
        case.ping(uneven_words(beams_for(case, steps), rng, weights), flags=PING_SYNC)
        case.wait_idle()
    case.wait_estimate()
    case.all_results()
    case.expect(REG_LOST_COUNT, 0)

    # Bursts beyond the specification's word rate fill the FIFO. A complete sample of every
    # beam afterwards clears pending I words into MALFORMED, so every word is counted exactly.
    for samples, order in [(12, "pairs"), (19, "random"), (33, "mixed")]:
        burst = words_of([[(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(samples)]
                          for _ in range(4)], rng, order)
        case.op(OP_MARK, 1)
        case.outside(burst, overdrive=True)
        case.op(OP_DELAY, 0, 0, 200)
        flush = words_of([[(rng.randint(-900, 900), rng.randint(-900, 900))] for _ in range(4)], rng)
        segment = case.segment(flush)
        case.op(OP_STREAM, 0, 0, segment)
        case.op(OP_CONSERVE, 0, 0, 0)
        case.expect_range(REG_LOST_COUNT, 1, 1000)
    return case


def case_timer():
    case = Case("timer", 22)
    steps = [0.06, -0.03, 0.12, -0.09]
    set_a = dict(cell_len=5, num_cells=2, short_lag=2, lag_mult=3, shift=1, ens_pings=3, vel_scale=0x0280,
                 corr_min=0, amp_min=0, bt_en=0, sync_en=0, ping_period=2, tx_code=0x0035, tx_code_bits=5,
                 tx_chip_len=2, tx_repeats=2, tx_beam=1, blank_len=3, matrix=JANUS)
    set_b = dict(cell_len=6, num_cells=3, short_lag=100, lag_mult=6, shift=3, ens_pings=2, vel_scale=0x0100,
                 corr_min=200, amp_min=120, bt_en=1, bt_start=3, bt_len=9, bt_thresh=0x0200, bt_lead=2,
                 sync_en=1, ping_period=3, tx_code=0x00C6, tx_code_bits=7, tx_chip_len=1, tx_repeats=3,
                 tx_beam=2, blank_len=5,
                 matrix=[[0x4000, 0, 0, 0], [0, -0x4000, 0, 0], [0, 0, 0x2000, 0x2000], [0x1000, 0, 0, 0x4000]])

    # set A committed, then every setting staged anew and a commit refused for its long lag:
    # A runs, and reads give the staged values
    case.setup(**set_a)
    case.ctrl(CTRL_COMMIT)
    case.setup(**set_b)
    case.expect(REG_STATUS, STATUS_CFG_PENDING, 0x00FF)
    case.ctrl(CTRL_COMMIT)
    case.expect(REG_STATUS, STATUS_CFG_PENDING | STATUS_CFG_ERR, 0x00FF)
    cfg, _, _ = case.window()
    case.tx_shape(cfg)
    case.op(OP_MARK, 2)
    case.ctrl(CTRL_RUN)
    for _ in range(3):
        case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    # Timer pings come every 2,048 cycles; RUN is cleared before the fourth.
    case.ctrl(0)
    case.wait_estimate()
    case.all_results()
    case.period(0, 2, 2048)
    case.op(OP_RISES, 0, 0, 3)
    case.expect(REG_STATUS, STATUS_CFG_ERR, STATUS_CFG_PENDING | STATUS_CFG_ERR)
    for addr in list(range(0x10, 0x26)) + list(range(0x30, 0x40)):
        case.expect(addr, case.chip.regs[addr] & (0x0001 if addr in (0x17, 0x21) else 0x0003 if addr == 0x1C else 0xFFFF))
    for addr in range(0x40, 0x47):
        case.expect(addr, 0)
    case.expect(REG_MISSED_PINGS, 0)
    case.ctrl(CTRL_RELEASE)

    # The same with a staged set that differs from the committed one in nearly every bit of
    # every limited setting. Each difference shows in the results, bottom track, transmit shape
    # or window length of a ping, so no part of the pending set may follow the staged copy.
    matrix_c = [[0x2000, -0x2000, 0x1000, -0x1000], [0x1800, 0x0800, 0x2000, -0x2000],
                [0x1000, 0x1000, 0x1000, 0x1000], [0x1000, 0x1000, -0x1000, -0x1000]]
    set_c = dict(set_a, ping_period=4, bt_en=1, bt_start=4, bt_len=8, bt_thresh=0x0100, bt_lead=3, matrix=matrix_c)
    set_d = dict(cell_len=0xFFFA, num_cells=0x7D, short_lag=0x1FD, lag_mult=28, shift=30, ens_pings=252,
                 ping_period=0xFFFB, sync_en=1, tx_code=0xFFCA, tx_code_bits=10, tx_chip_len=253, tx_repeats=253,
                 tx_beam=2, blank_len=0xFFFC, vel_scale=0xFD7F, corr_min=255, amp_min=255, bt_en=0,
                 bt_start=0xFFFB, bt_len=0xFFF7, bt_thresh=0xFEFF, bt_lead=0xFFFC,
                 matrix=[[~value for value in row] for row in matrix_c])
    assert set(set_c) == set(set_d) == set(SETTING_NAMES) | {"matrix"}
    assert all(set_c[name] != set_d[name] for name in SETTING_NAMES)
    case.setup(**set_c)
    case.ctrl(CTRL_COMMIT)
    case.setup(**set_d)
    case.ctrl(CTRL_COMMIT)
    case.expect(REG_STATUS, STATUS_CFG_PENDING | STATUS_CFG_ERR, 0x00FF)
    cfg, _, _ = case.window()
    case.tx_shape(cfg)
    case.op(OP_MARK, 2)
    outwin = case.chip.outwin
    case.ctrl(CTRL_RUN)
    for _ in range(3):
        # Edges one to six samples into the gate: a gate that starts earlier or ends sooner
        # loses the last beam's edge, and the weaker water echo passes a lower threshold.
        _, gate, _ = case.window()
        beams = bottom_beams(case, steps, [gate + 1, gate + 2, gate + 3, gate + 6], weak=40)
        case.ping(case.ping_words(beams), flags=0)
    # Timer pings come every 4,096 cycles; RUN is cleared before the fourth.
    case.ctrl(0)
    case.wait_estimate()
    case.all_results()
    case.buf_ens()
    case.period(0, 2, 4096)
    case.op(OP_RISES, 0, 0, 3)
    case.expect(REG_OUTWIN_COUNT, outwin)
    case.expect(REG_STATUS, STATUS_CFG_ERR, STATUS_CFG_PENDING | STATUS_CFG_ERR)
    for addr in list(range(0x10, 0x26)) + list(range(0x30, 0x40)):
        case.expect(addr, case.chip.regs[addr] & (0x0001 if addr in (0x17, 0x21) else 0x0003 if addr == 0x1C else 0xFFFF))
    case.expect(REG_MISSED_PINGS, 0)
    case.ctrl(CTRL_RELEASE)

    # a tick during a ping is ignored, and the timer still counts from it
    case.setup(**set_a)
    case.setup(ping_period=1, ens_pings=3, tx_code_bits=3, tx_repeats=1, blank_len=2)
    case.ctrl(CTRL_COMMIT)
    cfg, _, _ = case.window()
    case.tx_shape(cfg)
    case.op(OP_MARK, 2)
    case.ctrl(CTRL_RUN)
    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    case.op(OP_DELAY, 0, 0, 12000)
    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    case.ctrl(0)
    case.wait_estimate()
    case.all_results()
    case.period(0, 1, 1024)
    case.period(1, 1, 2048)
    case.op(OP_RISES, 0, 0, 3)
    case.expect(REG_MISSED_PINGS, 1)
    case.ctrl(CTRL_RELEASE)

    # PING_PERIOD = 0 gives the first ping only
    case.setup(ping_period=0, ens_pings=1)
    case.ctrl(CTRL_COMMIT)
    case.op(OP_MARK, 2)
    case.ctrl(CTRL_RUN)
    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
    case.op(OP_DELAY, 0, 0, 30000)
    case.op(OP_RISES, 0, 0, 1)
    case.ctrl(0)
    case.wait_estimate()
    case.all_results()
    case.ctrl(CTRL_RELEASE)

    # An ensemble that ends while the estimator is busy is dropped, and the estimate goes on
    # with the settings of its own ensemble. The beam velocities lie between 14,000 and 27,000
    # and the matrix elements below 0x0A80, so that a change in any bit of any element shows
    # in the output without limiting. The dropped set differs from it in every matrix bit.
    case.tx_shape(None)
    fine = [[0x0935, -0x07CB, 0x0A13, -0x0659], [-0x08E7, 0x0A29, 0x05B3, -0x09D5],
            [0x06AD, 0x07F1, -0x0A17, 0x0993], [-0x0A4B, -0x05DF, 0x08C5, 0x0737]]
    small_setup(case, num_cells=128, cell_len=4, ens_pings=1, vel_scale=0xFFFF, matrix=fine)
    case.ctrl(CTRL_COMMIT)
    case.ctrl(CTRL_RUN)
    words = case.ping_words(beams_for(case, [0.11, -0.13, 0.17, -0.2], amplitude=700, noise=60))
    case.op(OP_PING, PING_BACKGROUND, 0, case.segment(words))
    case.chip.ping([w & 0xFFFF for w in words if w & VALID])
    case.setup(num_cells=1, lag_mult=29, vel_scale=0x0000, corr_min=250, amp_min=250,
               matrix=[[~value for value in row] for row in fine])
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    case.op(OP_JOIN)
    case.wait_idle()
    case.expect(REG_IRQ_STATUS, 0, 0x0004)
    # A release while nothing is held changes nothing, so only the busy estimator drops the next one.
    case.op(OP_WRITE, REG_CTRL, 0, CTRL_RUN | CTRL_RELEASE)
    case.ping(case.ping_words(beams_for(case, steps)), flags=PING_SYNC, estimator_busy=True)
    case.pin(PIN_ENS_READY, 0)
    case.expect(REG_STATUS, STATUS_EST_BUSY, STATUS_EST_BUSY | STATUS_BUF_HELD)
    case.wait_idle()
    case.pin(PIN_ENS_READY, 0)
    case.wait_estimate()
    case.expect(REG_DROP_COUNT, case.chip.drop_count)
    case.expect(REG_ENS_COUNT, case.chip.ens_count)
    case.expect(REG_IRQ_STATUS, 0x0004, 0x0004)
    case.expect(REG_BUF_ENS, case.chip.buf_ens)
    case.results(0, 8)
    case.results(240, 16)
    # the dropped ensemble is not estimated later either
    case.write(REG_IRQ_STATUS, 0x0005)
    case.ctrl(CTRL_RUN | CTRL_RELEASE)
    case.op(OP_DELAY, 0, 0, 40000)
    case.pin(PIN_ENS_READY, 0)
    case.expect(REG_STATUS, 0, STATUS_EST_BUSY | STATUS_BUF_HELD)
    case.expect(REG_IRQ_STATUS, 0, 0x0005)
    case.expect(REG_BUF_ENS, case.chip.buf_ens)
    case.ctrl(0)

    # RST_N while a window takes words and the estimator is busy
    case.tx_shape(None)
    small_setup(case, num_cells=128, cell_len=4, ens_pings=1)
    case.write(REG_IRQ_ENABLE, 0x000F)
    case.ctrl(CTRL_COMMIT)
    case.ctrl(CTRL_RUN)
    case.ping(case.ping_words(beams_for(case, steps, amplitude=700, noise=60)), flags=PING_SYNC)
    case.wait_idle()
    case.setup(vel_scale=0x0333, cell_len=7)
    case.ctrl(CTRL_RUN | CTRL_COMMIT)
    partial = case.ping_words(beams_for(case, steps))[:400]
    case.op(OP_PING, PING_SYNC | PING_BACKGROUND, 0, case.segment(partial))
    case.op(OP_DELAY, 0, 0, 1500)
    case.expect(REG_STATUS, STATUS_EST_BUSY | STATUS_PING_ACTIVE, STATUS_EST_BUSY | STATUS_PING_ACTIVE)
    case.chip_reset()
    case.expect(0x00, 0x4C4B)
    # words still arrive, so the sample counters and SMP_ERROR are left out
    for addr in [0x01, 0x02, 0x04, 0x05, 0x06, 0x0A, 0x0B] + list(range(0x40, 0x47)):
        case.expect(addr, 0)
    case.expect(REG_IRQ_STATUS, 0, 0x0007)
    for addr, value in SETTING_RESET.items():
        case.expect(addr, value)
    case.pin(PIN_ENS_READY, 0)
    case.pin(PIN_TX_IDLE, 1)
    case.op(OP_JOIN)

    # a clean ensemble afterwards
    small_setup(case, cell_len=5, num_cells=3, short_lag=2, ens_pings=2)
    case.ctrl(CTRL_COMMIT)
    cfg, _, _ = case.window()
    case.tx_shape(cfg)
    case.ctrl(CTRL_RUN)
    for n in range(2):
        case.ping(case.ping_words(beams_for(case, steps)), flags=PING_SYNC if n else 0)
        case.wait_idle()
    case.wait_estimate()
    case.pin(PIN_ENS_READY, 1, 10)
    case.all_results()
    case.buf_ens()
    case.expect(REG_ENS_COUNT, 1)
    case.expect(REG_DROP_COUNT, 0)
    case.expect(REG_MISSED_PINGS, 0)
    return case


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for build in (case_workload, case_bottom, case_core_reset, case_smp_reset, case_spi_reset, case_spi_phase,
                  case_long_cell, case_est_overlap, case_mid_ensemble, case_hold, case_counters, case_timer):
        build().write_files()


if __name__ == "__main__":
    main()
