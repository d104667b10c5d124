from collections import namedtuple
from dataclasses import dataclass, replace

import numpy as np

# complex values are (re, im) pairs of int64 arrays, spectra in natural bin order
# unless a name says lane order

WINDOW = 512
BLOCK_NEW = 384
OVERLAP = 128
FRAME_BLOCKS = 16
FRAME_SAMPLES = FRAME_BLOCKS * BLOCK_NEW
KEEP_FIRST = 64
KEEP_LAST = 447
PILOT_FIRST = 96
PILOT_LAST = 415
BRANCHES = 4

ID_VALUE = 0x46444531
ERRPOW_MAX = (1 << 32) - 1
COUNTER_MAX = (1 << 32) - 1


# numbers

def rnd(x, shift):
    """Round half up by an arithmetic right shift."""
    x = np.asarray(x, dtype=np.int64)
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width):
    """Clamp to a signed width-bit integer."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(np.asarray(x, dtype=np.int64), low, high)


def round_away(x):
    """Round to the nearest integer, ties away from zero."""
    x = np.asarray(x, dtype=np.float64)
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(np.int64)


def bitrev9(n):
    return int(f"{n:09b}"[::-1], 2)


BITREV = np.array([bitrev9(n) for n in range(WINDOW)])


def to_lane_order(re, im):
    """Natural order to lane output order (bin bitrev9(m) at position m)."""
    return re[..., BITREV], im[..., BITREV]


def from_lane_order(re, im):
    return re[..., BITREV], im[..., BITREV]


# transform

def twiddle(m, length):
    """T(m, L) as a pair of 16-bit integers."""
    angle = 2.0 * np.pi * np.asarray(m, dtype=np.float64) / length
    return round_away(16384.0 * np.cos(angle)), round_away(-16384.0 * np.sin(angle))


# (first stage of the pair, input width, shift) per radix-2^2 pair, then stage 9
PAIRS = (
    (1, 16, 1),
    (3, 16, 0),
    (5, 18, 0),
    (7, 20, 0),
)
StageWidths = namedtuple("StageWidths", "bf2i_in bf2i_out bf2ii_out shift")


def _pair_widths(pair):
    _, width_in, shift = PAIRS[pair]
    growth = 1 - shift
    return StageWidths(width_in, width_in + growth, width_in + 2 * growth, shift)


def _butterfly(u_re, u_im, v_re, v_im, shift, width):
    sum_re = sat(rnd(u_re + v_re, shift), width)
    sum_im = sat(rnd(u_im + v_im, shift), width)
    diff_re = sat(rnd(u_re - v_re, shift), width)
    diff_im = sat(rnd(u_im - v_im, shift), width)
    return sum_re, sum_im, diff_re, diff_im


def _multiply_twiddle(x_re, x_im, w_re, w_im, width):
    out_re = sat(rnd(x_re * w_re - x_im * w_im, 14), width)
    out_im = sat(rnd(x_re * w_im + x_im * w_re, 14), width)
    return out_re, out_im


def lane_stages(re, im):
    """Run the lane on 16-bit input frames and return every intermediate frame.

    The result is a list of (name, re, im), names "bf1" to "bf9" and "tw1" to "tw4",
    each frame in the in-place order of the definition, then "out" (lane order).
    """
    a_re = np.array(re, dtype=np.int64)
    a_im = np.array(im, dtype=np.int64)
    lead = a_re.shape[:-1]
    trace = []

    for pair in range(4):
        length = WINDOW >> (2 * pair)
        half = length // 2
        quarter = length // 4
        widths = _pair_widths(pair)
        groups = WINDOW // length
        stage = 2 * pair + 1

        # bf2i
        g_re = a_re.reshape(lead + (groups, 2, half))
        g_im = a_im.reshape(lead + (groups, 2, half))
        s_re, s_im, d_re, d_im = _butterfly(g_re[..., 0, :], g_im[..., 0, :],
                                            g_re[..., 1, :], g_im[..., 1, :],
                                            widths.shift, widths.bf2i_out)
        a_re = np.stack([s_re, d_re], axis=-2).reshape(lead + (WINDOW,))
        a_im = np.stack([s_im, d_im], axis=-2).reshape(lead + (WINDOW,))
        trace.append((f"bf{stage}", a_re, a_im))

        # bf2ii, -j on the lower input of the upper half
        g_re = a_re.reshape(lead + (groups, 2, 2, quarter))
        g_im = a_im.reshape(lead + (groups, 2, 2, quarter))
        u_re, u_im = g_re[..., 0, :], g_im[..., 0, :]
        v_re = g_re[..., 1, :].copy()
        v_im = g_im[..., 1, :].copy()
        rotated_re = v_im[..., 1, :]
        rotated_im = sat(-v_re[..., 1, :], widths.bf2i_out)
        v_re[..., 1, :] = rotated_re
        v_im[..., 1, :] = rotated_im
        s_re, s_im, d_re, d_im = _butterfly(u_re, u_im, v_re, v_im,
                                            widths.shift, widths.bf2ii_out)
        a_re = np.stack([s_re, d_re], axis=-2).reshape(lead + (WINDOW,))
        a_im = np.stack([s_im, d_im], axis=-2).reshape(lead + (WINDOW,))
        trace.append((f"bf{stage + 1}", a_re, a_im))

        # twiddle, element g + t*h + t2*q + n3 times T(n3 * (t + 2*t2), L)
        t = np.arange(2).reshape(2, 1, 1)
        t2 = np.arange(2).reshape(1, 2, 1)
        n3 = np.arange(quarter).reshape(1, 1, quarter)
        w_re, w_im = twiddle(n3 * (t + 2 * t2), length)
        w_re = np.tile(w_re.reshape(-1), groups)
        w_im = np.tile(w_im.reshape(-1), groups)
        a_re, a_im = _multiply_twiddle(a_re, a_im, w_re, w_im, widths.bf2ii_out)
        trace.append((f"tw{pair + 1}", a_re, a_im))

    # bf2i on groups of two
    g_re = a_re.reshape(lead + (WINDOW // 2, 2))
    g_im = a_im.reshape(lead + (WINDOW // 2, 2))
    s_re, s_im, d_re, d_im = _butterfly(g_re[..., 0], g_im[..., 0],
                                        g_re[..., 1], g_im[..., 1], 0, 23)
    a_re = np.stack([s_re, d_re], axis=-1).reshape(lead + (WINDOW,))
    a_im = np.stack([s_im, d_im], axis=-1).reshape(lead + (WINDOW,))
    trace.append(("bf9", a_re, a_im))

    trace.append(("out", sat(rnd(a_re, 4), 16), sat(rnd(a_im, 4), 16)))
    return trace


def lane_transform(re, im, inverse=False):
    """One lane frame: 16-bit input in natural order, 16-bit output in lane order."""
    if inverse:
        re, im = im, re
    _, out_re, out_im = lane_stages(re, im)[-1]
    if inverse:
        out_re, out_im = out_im, out_re
    return out_re, out_im


def forward(re, im):
    """Forward lane transform of 16-bit input, spectrum in natural bin order."""
    return from_lane_order(*lane_transform(re, im))


def inverse(re, im):
    """Inverse lane transform of a natural-order spectrum, time samples in order."""
    return from_lane_order(*lane_transform(re, im, inverse=True))


def lane_input(sample_re, sample_im, pilot):
    """Lane input of a 512-sample window of 12-bit samples."""
    x_re = np.asarray(sample_re, dtype=np.int64) * 16
    x_im = np.asarray(sample_im, dtype=np.int64) * 16
    if pilot:
        mask = np.zeros(WINDOW, dtype=np.int64)
        mask[PILOT_FIRST:PILOT_LAST + 1] = 1
        x_re = x_re * mask
        x_im = x_im * mask
    return x_re, x_im


# frequency domain

def pilot_reference(pilot_re, pilot_im):
    """R(k) that software writes for a 512-sample pilot window at unit channel gain."""
    p_re, p_im = forward(*lane_input(pilot_re, pilot_im, pilot=True))
    power = p_re * p_re + p_im * p_im
    if np.any(power == 0):
        raise ValueError("pilot spectrum has a zero bin")
    r_re = [_round_ratio(int(a) << 24, int(b)) for a, b in zip(p_re, power)]
    r_im = [_round_ratio(-int(a) << 24, int(b)) for a, b in zip(p_im, power)]
    return sat(r_re, 16), sat(r_im, 16)


def _round_ratio(numerator, denominator):
    """numerator / denominator rounded to nearest, ties away from zero (denominator > 0)."""
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def estimate_new(y_re, y_im, r_re, r_im):
    h_re = sat(rnd(y_re * r_re - y_im * r_im, 12), 16)
    h_im = sat(rnd(y_re * r_im + y_im * r_re, 12), 16)
    return h_re, h_im


def estimate_update(h_re, h_im, new_re, new_im, avg_shift, fresh):
    if fresh:
        return np.array(new_re, dtype=np.int64), np.array(new_im, dtype=np.int64)
    out_re = sat(h_re + rnd(new_re - h_re, avg_shift), 16)
    out_im = sat(h_im + rnd(new_im - h_im, avg_shift), 16)
    return out_re, out_im


def energy(estimates, sigma2):
    """E per bin from the four (re, im) estimates."""
    total = np.full(WINDOW, int(sigma2) + 1, dtype=np.int64)
    for h_re, h_im in estimates:
        total = total + h_re * h_re + h_im * h_im
    return total


SEED_TABLE = np.array([((1 << 25) + d) // (2 * d)
                       for d in (32768 + 256 * i + 128 for i in range(128))], dtype=np.int64)


def reciprocal(e):
    """(r1, p) with 1/E about r1 * 2^(-16-p)."""
    e = np.asarray(e, dtype=np.int64)
    p = np.array([int(v).bit_length() - 1 for v in e.reshape(-1)], dtype=np.int64).reshape(e.shape)
    m = np.where(p >= 15, e >> np.maximum(p - 15, 0), e << np.maximum(15 - p, 0))
    index = (m >> 8) & 127
    r0 = 128 * SEED_TABLE[index]
    t = m * r0
    err = (1 << 32) - t
    r1 = np.clip((r0 * err) >> 31, 0, (1 << 17) - 1)
    return r1, p


def weights(h_re, h_im, r1, p):
    c_re = h_re * r1
    c_im = -h_im * r1
    d = p - 10
    right = np.maximum(d, 0)
    left = np.maximum(-d, 0)
    half = np.where(d > 0, np.left_shift(1, np.maximum(d - 1, 0)), 0)
    w_re = np.where(d >= 0, (c_re + half) >> right, c_re << left)
    w_im = np.where(d >= 0, (c_im + half) >> right, c_im << left)
    return sat(w_re, 16), sat(w_im, 16)


def weight_pass(spectra, reference, previous, avg_shift, sigma2, fresh):
    """Estimates and weights of a pilot: returns (estimates, weights), four of each."""
    r_re, r_im = reference
    estimates = []
    for branch, (y_re, y_im) in enumerate(spectra):
        new_re, new_im = estimate_new(y_re, y_im, r_re, r_im)
        if fresh or previous is None:
            estimates.append(estimate_update(None, None, new_re, new_im, avg_shift, True))
        else:
            h_re, h_im = previous[branch]
            estimates.append(estimate_update(h_re, h_im, new_re, new_im, avg_shift, False))
    r1, p = reciprocal(energy(estimates, sigma2))
    bank = [weights(h_re, h_im, r1, p) for h_re, h_im in estimates]
    return estimates, bank


def combine(bank, spectra):
    acc_re = np.zeros(WINDOW, dtype=np.int64)
    acc_im = np.zeros(WINDOW, dtype=np.int64)
    for (w_re, w_im), (y_re, y_im) in zip(bank, spectra):
        acc_re = acc_re + w_re * y_re - w_im * y_im
        acc_im = acc_im + w_re * y_im + w_im * y_re
    return sat(rnd(acc_re, 14), 16), sat(rnd(acc_im, 14), 16)


# noise predictor

def slice_axis(v, order):
    levels = 1 << (order + 1)
    point = np.clip(2 * (np.asarray(v, dtype=np.int64) >> 6) + 1, -(levels - 1), levels - 1)
    return 32 * point


def _predict(e, taps):
    tap1, tap2, tap3 = taps
    e1 = np.concatenate(([0], e[:-1]))
    e2 = np.concatenate(([0, 0], e[:-2]))
    e3 = np.concatenate(([0, 0, 0], e[:-3]))
    return rnd(tap1 * e1 + tap2 * e2 + tap3 * e3, 8)


def noise_predictor(s_re, s_im, order, taps):
    """One block: (symbols re, symbols im, error power) from the kept inverse output."""
    s_re = np.asarray(s_re, dtype=np.int64)
    s_im = np.asarray(s_im, dtype=np.int64)
    u_re = sat(s_re - _predict(s_re - slice_axis(s_re, order), taps), 16)
    u_im = sat(s_im - _predict(s_im - slice_axis(s_im, order), taps), 16)
    g_re = u_re - slice_axis(u_re, order)
    g_im = u_im - slice_axis(u_im, order)
    power = int(np.sum(g_re * g_re) + np.sum(g_im * g_im))
    return sat(u_re, 12), sat(u_im, 12), min(power, ERRPOW_MAX)


def pack_symbol(sym_re, sym_im):
    """sym_data words: I in 11:0, Q in 23:12."""
    return (np.asarray(sym_im, dtype=np.int64) & 0xFFF) << 12 | (np.asarray(sym_re, dtype=np.int64) & 0xFFF)


def pack_pair(re, im):
    """32-bit register words: I in 15:0, Q in 31:16."""
    return (np.asarray(im, dtype=np.int64) & 0xFFFF) << 16 | (np.asarray(re, dtype=np.int64) & 0xFFFF)


def data_path(window, settings, bank):
    """Symbols of one data block from its four 512-sample windows and a weight bank."""
    spectra = [forward(*lane_input(re, im, pilot=False)) for re, im in window]
    z_re, z_im = combine(bank, spectra)
    t_re, t_im = inverse(z_re, z_im)
    kept_re = t_re[KEEP_FIRST:KEEP_LAST + 1]
    kept_im = t_im[KEEP_FIRST:KEEP_LAST + 1]
    return kept_re, kept_im


# settings and registers

def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class Settings:
    enable: int = 0
    order: int = 3
    avg_shift: int = 2
    sigma2: int = 0x1000
    taps: tuple = (0, 0, 0)

    @property
    def ctrl(self):
        return self.enable & 1

    @property
    def mode(self):
        return (self.order & 3) | (self.avg_shift & 7) << 4

    @property
    def taps_word(self):
        return sum((tap & 0x3FF) << (10 * n) for n, tap in enumerate(self.taps))

    @classmethod
    def from_registers(cls, ctrl, mode, sigma2, taps_word):
        taps = tuple(_signed(taps_word >> (10 * n), 10) for n in range(3))
        return cls(ctrl & 1, mode & 3, (mode >> 4) & 7, sigma2 & 0xFFFFFFFF, taps)


DEFAULTS = Settings()

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_MODE = 0x0008
REG_SIGMA2 = 0x000C
REG_TAPS = 0x0010
REG_CONFIG = 0x0014
REG_STATUS = 0x0020
REG_BLOCKS = 0x0024
REG_DROP_EARLY = 0x0028
REG_SOF_ERRORS = 0x002C
REG_DROP_WINDOW = 0x0030
REG_NP_DISCARDS = 0x0034
REG_RESET_DROPS = 0x0038
REG_PILOT_MAX = 0x003C
REG_PILOT_LAST = 0x0040
REG_ERR_POWER = 0x0044
REG_DROP_IDLE = 0x0048
PILOT_REF_BASE = 0x0800
ESTIMATE_BASE = 0x2000
RESP_OKAY = 0
RESP_SLVERR = 2


# block level

@dataclass
class Output:
    """A block that leaves on the symbol port."""
    frame: int
    index: int
    tag: object
    cycle: int
    settings: Settings
    kept_re: np.ndarray
    kept_im: np.ndarray
    sym_re: np.ndarray
    sym_im: np.ndarray
    errpow: int

    def words(self):
        return [int(w) for w in pack_symbol(self.sym_re, self.sym_im)]

    def under(self, settings):
        """The same block under other predictor settings."""
        sym_re, sym_im, errpow = noise_predictor(self.kept_re, self.kept_im,
                                                 settings.order, settings.taps)
        return replace(self, settings=settings, sym_re=sym_re, sym_im=sym_im, errpow=errpow)


@dataclass
class Pilot:
    frame: int
    tag: object
    cycle: int
    fresh: bool
    estimates: list


@dataclass
class Formed:
    """Every block formed, with the reason it was dropped (None when accepted)."""
    frame: int
    index: int
    tag: object
    cycle: int
    dropped: object


class Fde:
    """Block-level behaviour at the ports, one call per sample or register access.

    Processing of an accepted block is done at once, so the order of outputs is the
    order of blocks. Timing enters only through the cycle of each sample (the drop
    rule for early blocks).
    """

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.registers = DEFAULTS
        self.committed = DEFAULTS
        self.commit_pending = False
        self.reference_re = np.zeros(WINDOW, dtype=np.int64)
        self.reference_im = np.zeros(WINDOW, dtype=np.int64)
        self.reset_drops = 0
        self.outputs = []
        self.pilots = []
        self.formed = []
        self.frame_number = -1
        self.history_re = np.zeros((1024, BRANCHES), dtype=np.int64)
        self.history_im = np.zeros((1024, BRANCHES), dtype=np.int64)
        self.unwritten = np.zeros(1024, dtype=bool)
        self.core_reset()
        self.core_release()

    # resets

    def core_reset(self):
        self.in_reset = True
        self.frame_running = False
        self.sample_count = 0
        self.written = 0
        self.unwritten[:] = False
        self.block_start_written = 0
        self.block_settings = None
        self.datapath = self.committed
        self.fresh = True
        self.estimates = None
        self.banks = [None, None]
        self.current_bank = 0
        self.pending_switch = None
        self.accepted_cycles = []
        self.blocks = 0
        self.drop_early = 0
        self.sof_errors = 0
        self.drop_window = 0
        self.drop_idle = 0
        self.err_power = 0

    def core_release(self):
        self.in_reset = False
        self.datapath = self.committed
        self.commit_pending = False
        if not self.datapath.enable:
            self.fresh = True

    def axi_reset(self):
        self.registers = DEFAULTS
        self.committed = DEFAULTS
        self.commit_pending = False
        self.reset_drops = 0

    # registers

    def commit(self, settings=None):
        if settings is not None:
            self.registers = settings
        self.committed = self.registers
        self.commit_pending = True

    def write(self, address, data, strobe=0xF):
        address &= 0x3FFC
        mask = sum(0xFF << (8 * n) for n in range(4) if strobe >> n & 1)

        def merge(old):
            return (old & ~mask) | (data & mask)

        r = self.registers
        if address == REG_CTRL:
            ctrl = merge(r.ctrl)
            self.registers = replace(r, enable=ctrl & 1)
            if strobe & 8 and data >> 31 & 1:
                self.commit()
            return RESP_OKAY
        if address == REG_MODE:
            mode = merge(r.mode)
            self.registers = replace(r, order=mode & 3, avg_shift=(mode >> 4) & 7)
            return RESP_OKAY
        if address == REG_SIGMA2:
            self.registers = replace(r, sigma2=merge(r.sigma2))
            return RESP_OKAY
        if address == REG_TAPS:
            taps = Settings.from_registers(0, 0, 0, merge(r.taps_word)).taps
            self.registers = replace(r, taps=taps)
            return RESP_OKAY
        if PILOT_REF_BASE <= address < PILOT_REF_BASE + 4 * WINDOW:
            if self.in_reset:
                return RESP_SLVERR
            k = (address - PILOT_REF_BASE) >> 2
            word = merge(int(pack_pair(self.reference_re[k], self.reference_im[k])))
            self.reference_re[k] = _signed(word, 16)
            self.reference_im[k] = _signed(word >> 16, 16)
            return RESP_OKAY
        return RESP_SLVERR

    def read(self, address):
        """(data, resp) of a register read; data None where the value is not defined."""
        address &= 0x3FFC
        r = self.registers
        fixed = {
            REG_ID: ID_VALUE,
            REG_CTRL: r.ctrl | (int(self.commit_pending) << 31),
            REG_MODE: r.mode,
            REG_SIGMA2: r.sigma2,
            REG_TAPS: r.taps_word,
            REG_CONFIG: self.lanes,
            REG_STATUS: self.status(),
            REG_BLOCKS: min(self.blocks, COUNTER_MAX),
            REG_DROP_EARLY: min(self.drop_early, COUNTER_MAX),
            REG_SOF_ERRORS: min(self.sof_errors, COUNTER_MAX),
            REG_DROP_WINDOW: min(self.drop_window, COUNTER_MAX),
            REG_RESET_DROPS: min(self.reset_drops, COUNTER_MAX),
            REG_ERR_POWER: self.err_power,
            REG_DROP_IDLE: min(self.drop_idle, COUNTER_MAX),
        }
        if address in fixed:
            return fixed[address], RESP_OKAY
        if address in (REG_NP_DISCARDS, REG_PILOT_MAX, REG_PILOT_LAST):
            return None, RESP_OKAY
        if PILOT_REF_BASE <= address < PILOT_REF_BASE + 4 * WINDOW:
            if self.in_reset:
                return 0, RESP_SLVERR
            k = (address - PILOT_REF_BASE) >> 2
            return int(pack_pair(self.reference_re[k], self.reference_im[k])), RESP_OKAY
        if ESTIMATE_BASE <= address < ESTIMATE_BASE + 16 * WINDOW:
            if self.in_reset:
                return 0, RESP_SLVERR
            if self.estimates is None:
                return None, RESP_OKAY
            branch = (address - ESTIMATE_BASE) >> 11
            k = (address >> 2) & 511
            h_re, h_im = self.estimates[branch]
            return int(pack_pair(h_re[k], h_im[k])), RESP_OKAY
        return 0, RESP_SLVERR

    def status(self):
        written = any(bank is not None for bank in self.banks)
        return int(self.in_reset) | int(written and not self.in_reset) << 1 | int(self.frame_running) << 2

    def set_reference(self, r_re, r_im):
        self.reference_re = np.array(r_re, dtype=np.int64)
        self.reference_im = np.array(r_im, dtype=np.int64)

    # samples

    def push(self, re, im, sof=False, cycle=0, tag=None, held=False):
        """One sample on all four branches (re, im: four 12-bit integers each).

        A held sample is counted but not written, so its slot keeps the old value and every
        block whose window holds it is dropped.
        """
        if self.in_reset:
            self.reset_drops += 1
            return
        slot = self.written % 1024
        if not held:
            self.history_re[slot] = re
            self.history_im[slot] = im
        self.unwritten[slot] = held
        self.written += 1

        if sof:
            if self.frame_running and self.sample_count != FRAME_SAMPLES:
                self.sof_errors += 1
            self.frame_running = True
            self.frame_number += 1
            self.sample_count = 0
        elif self.frame_running and self.sample_count == FRAME_SAMPLES:
            self.frame_running = False
            self.sof_errors += 1

        if not self.frame_running:
            return

        position = self.sample_count % BLOCK_NEW
        if position == 0:
            self._block_boundary()
        self.sample_count += 1
        if position == BLOCK_NEW - 1:
            self._form_block(self.sample_count // BLOCK_NEW - 1, cycle, tag)

    def _block_boundary(self):
        if self.commit_pending:
            self.datapath = self.committed
            self.commit_pending = False
        if not self.datapath.enable:
            self.fresh = True
        self.block_settings = self.datapath
        self.block_start_written = self.written - 1

    def _early(self, cycle):
        """Whether a block completing at cycle comes too soon after the accepted ones."""
        if not self.accepted_cycles:
            return False
        since = [cycle - c for c in reversed(self.accepted_cycles)]
        if since[0] < 2560 // self.lanes:
            return True
        # three lanes also take at most three blocks in any 2560 cycles
        return self.lanes == 3 and len(since) == 3 and since[2] < 2560

    def _form_block(self, index, cycle, tag):
        settings = self.block_settings
        slots = [(self.written - WINDOW + n) % 1024 for n in range(WINDOW)]
        reason = None
        if not settings.enable:
            self.drop_idle += 1
            reason = "idle"
        elif self.block_start_written < OVERLAP or self.unwritten[slots].any():
            self.drop_window += 1
            reason = "window"
        elif self._early(cycle):
            self.drop_early += 1
            reason = "early"
        self.formed.append(Formed(self.frame_number, index, tag, cycle, reason))
        if reason is not None:
            return
        self.blocks += 1
        self.accepted_cycles = self.accepted_cycles[-2:] + [cycle]

        window = [(self.history_re[slots, b], self.history_im[slots, b]) for b in range(BRANCHES)]
        if index == 0:
            self._pilot(window, settings, cycle, tag)
        else:
            self._data(index, window, settings, cycle, tag)

    def _pilot(self, window, settings, cycle, tag):
        spectra = [forward(*lane_input(re, im, pilot=True)) for re, im in window]
        fresh = self.fresh or self.estimates is None
        self.estimates, bank = weight_pass(spectra, (self.reference_re, self.reference_im),
                                           self.estimates, settings.avg_shift, settings.sigma2, fresh)
        self.fresh = False
        target = 1 - self.current_bank
        self.banks[target] = bank
        self.pending_switch = (self.frame_number, target)
        self.pilots.append(Pilot(self.frame_number, tag, cycle, fresh,
                                 [(h_re.copy(), h_im.copy()) for h_re, h_im in self.estimates]))

    def _data(self, index, window, settings, cycle, tag):
        if self.pending_switch is not None:
            frame, target = self.pending_switch
            if self.frame_number > frame or index >= 2:
                self.current_bank = target
                self.pending_switch = None
        bank = self.banks[self.current_bank]
        if bank is None:
            return
        kept_re, kept_im = data_path(window, settings, bank)
        sym_re, sym_im, errpow = noise_predictor(kept_re, kept_im, settings.order, settings.taps)
        self.err_power = errpow
        self.outputs.append(Output(self.frame_number, index, tag, cycle, settings,
                                   kept_re, kept_im, sym_re, sym_im, errpow))
