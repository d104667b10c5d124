import numpy as np

import fde_model as fm

SYMBOL_STEP = 16
PILOT_AMPLITUDE = 600
PAD = 40

# (delay, gain, degrees) per branch, delays from the reference tap
CHANNEL_A = (
    ((-6, 0.35, 40), (0, 1.00, 0), (11, 0.50, -70), (23, 0.20, 150)),
    ((7, 0.90, -30), (15, 0.45, 100), (30, 0.30, -160)),
    ((-29, 0.30, -110), (-9, 0.80, 60), (4, 0.45, -20)),
    ((-17, 0.25, 80), (2, 0.70, 170), (19, 0.55, -45), (32, 0.20, 10)),
)
CHANNEL_B = (
    ((-3, 0.60, 90), (8, 0.90, -120), (26, 0.30, 30)),
    ((-20, 0.50, 10), (1, 0.70, -60), (12, 0.40, 135)),
    ((0, 1.00, -90), (16, 0.50, 45)),
    ((-31, 0.30, -15), (-5, 0.85, 110), (9, 0.35, -150)),
)
CHANNEL_GAIN = 1.4
NOISE_RMS = 1.5


def pilot_body():
    """256 pilot symbols: a chirp flattened for an even 512-bin spectrum."""
    n = np.arange(256)
    x = np.exp(1j * np.pi * n * n / 256)
    for _ in range(400):
        frame = np.zeros(fm.WINDOW, dtype=complex)
        frame[128:384] = x
        spectrum = np.fft.fft(frame)
        frame = np.fft.ifft(np.exp(1j * np.angle(spectrum)) * 16.0)
        x = frame[128:384]
        magnitude = np.abs(x)
        x = np.where(magnitude > 1.0, x / np.maximum(magnitude, 1e-12), x)
    body = PILOT_AMPLITUDE * x
    return np.round(body.real).astype(np.int64), np.round(body.imag).astype(np.int64)


def pilot_window():
    body_re, body_im = pilot_body()
    w_re = np.zeros(fm.WINDOW, dtype=np.int64)
    w_im = np.zeros(fm.WINDOW, dtype=np.int64)
    w_re[128:384] = body_re
    w_im[128:384] = body_im
    return w_re, w_im


def qam(rng, count, order):
    levels = 1 << (order + 1)
    axis = lambda: SYMBOL_STEP * (2 * rng.integers(0, levels, count) + 1 - levels)
    return axis(), axis()


def channel_taps(channel):
    return [[(delay, CHANNEL_GAIN * gain * np.exp(1j * np.deg2rad(deg)))
             for delay, gain, deg in branch] for branch in channel]


def channel_response(channel):
    """Frequency response of each branch in estimate units (4096 = 1)."""
    k = np.arange(fm.WINDOW)
    out = []
    for branch in channel_taps(channel):
        h = sum(g * np.exp(-2j * np.pi * k * d / fm.WINDOW) for d, g in branch)
        out.append(4096 * h)
    return out


class Stream:
    """A transmitted block sequence, the received samples of its four branches,
    and the br_sof positions."""

    def __init__(self, layout, order, seed, channels, noise=NOISE_RMS):
        rng = np.random.default_rng(seed)
        body_re, body_im = pilot_body()
        tx_re, tx_im = [], []
        self.sof = set()
        self.pilots = []
        self.data = []
        for item in layout:
            kind = item[0]
            start = len(tx_re)
            if kind == "P":
                tx_re += [0] * 64 + list(body_re) + [0] * 64
                tx_im += [0] * 64 + list(body_im) + [0] * 64
                self.pilots.append(start)
                if item[1]:
                    self.sof.add(start + 64)
            elif kind == "D":
                re, im = qam(rng, fm.BLOCK_NEW, order)
                tx_re += list(re)
                tx_im += list(im)
                self.data.append(start)
            elif kind == "S":
                re, im = qam(rng, item[1], order)
                tx_re += list(re)
                tx_im += list(im)
        self.length = len(tx_re)
        self.tx = np.array(tx_re) + 1j * np.array(tx_im)
        lead_re, lead_im = qam(rng, PAD, order)
        tail_re, tail_im = qam(rng, PAD, order)
        padded = np.concatenate([lead_re + 1j * lead_im, self.tx, tail_re + 1j * tail_im])

        self.re = np.zeros((self.length, fm.BRANCHES), dtype=np.int64)
        self.im = np.zeros((self.length, fm.BRANCHES), dtype=np.int64)
        index = np.arange(self.length)
        for start, channel in channels:
            taps = channel_taps(channel)
            for b in range(fm.BRANCHES):
                rx = np.zeros(self.length, dtype=complex)
                for delay, gain in taps[b]:
                    rx += gain * padded[PAD + index - delay]
                rx += noise * (rng.standard_normal(self.length) + 1j * rng.standard_normal(self.length))
                keep = index >= start
                self.re[keep, b] = np.clip(np.round(rx.real[keep]), -2048, 2047)
                self.im[keep, b] = np.clip(np.round(rx.imag[keep]), -2048, 2047)
        self.reference = fm.pilot_reference(*pilot_window())

    def sample(self, index):
        return self.re[index], self.im[index]

    def word(self, index):
        """{br_q, br_i} as 96 bits, branch b in bits 12b+11:12b of each half."""
        i_bits = 0
        q_bits = 0
        for b in range(fm.BRANCHES):
            i_bits |= (int(self.re[index, b]) & 0xFFF) << (12 * b)
            q_bits |= (int(self.im[index, b]) & 0xFFF) << (12 * b)
        return q_bits << 48 | i_bits

    def block_of(self, tag):
        """Transmitted block number holding sample tag (blocks of 384 from the stream start)."""
        return tag // fm.BLOCK_NEW

    def transmitted(self, tag):
        """The 384 transmitted symbols of the block that ends at sample tag."""
        first = tag - fm.BLOCK_NEW + 1 - 64
        return self.tx[first:first + fm.BLOCK_NEW]
