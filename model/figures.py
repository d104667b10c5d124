#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tests" / "cases"))

import fde_model as fm
import streams

FRAMES = 2000


WIDTHS = {"bf1": 16, "bf2": 16, "tw1": 16, "bf3": 17, "bf4": 18, "tw2": 18, "bf5": 19, "bf6": 20,
          "tw3": 20, "bf7": 21, "bf8": 22, "tw4": 22, "bf9": 23, "out": 16}


def saturated(trace):
    """Frames in which some step reached the end of its range."""
    hit = np.zeros(trace[0][1].shape[0], dtype=bool)
    for name, re, im in trace:
        top = (1 << (WIDTHS[name] - 1)) - 1
        hit |= np.any((np.abs(re) >= top) | (np.abs(im) >= top), axis=-1)
    return hit


def transform_error(rng, scale):
    rows = []
    for name, bits in (("forward", 12), ("inverse", 16)):
        high = int((1 << (bits - 1)) * scale)
        re = rng.integers(-high, high, (FRAMES, fm.WINDOW))
        im = rng.integers(-high, high, (FRAMES, fm.WINDOW))
        if name == "forward":
            trace = fm.lane_stages(re * 16, im * 16)
            out_re, out_im = fm.from_lane_order(trace[-1][1], trace[-1][2])
            ideal = np.fft.fft(re + 1j * im, axis=-1) / 4
        else:
            trace = fm.lane_stages(im, re)
            out_re, out_im = fm.from_lane_order(trace[-1][2], trace[-1][1])
            ideal = np.fft.ifft(re + 1j * im, axis=-1) * fm.WINDOW / 64
        error = np.stack([out_re - ideal.real, out_im - ideal.imag])
        clean = ~saturated(trace)
        rows.append((name, scale, np.max(np.abs(error)), np.sqrt(np.mean(error ** 2)),
                     np.max(np.abs(error[:, clean])), np.sqrt(np.mean(error[:, clean] ** 2)),
                     int(np.sum(~clean))))
    return rows


def reciprocal_error():
    m = np.arange(1 << 15, 1 << 16, dtype=np.int64)
    r1, _ = fm.reciprocal(m)
    relative = r1 * m / 2.0 ** 31 - 1.0
    worst = int(np.argmax(np.abs(relative)))
    return relative[worst], int(m[worst])


def symbol_errors(frames=10, order=3):
    layout = [("D",)]
    for _ in range(frames):
        layout += [("P", True)] + [("D",)] * (fm.FRAME_BLOCKS - 1)
    layout += [("S", 64)]
    stream = streams.Stream(layout, order, 21, [(0, streams.CHANNEL_A)])
    model = fm.Fde()
    model.set_reference(*stream.reference)
    model.commit(fm.Settings(enable=1, order=order, avg_shift=2, sigma2=0x800, taps=(0, 0, 0)))
    for n in range(stream.length):
        model.push(*stream.sample(n), sof=n in stream.sof, cycle=10 * n, tag=n)
    errors = 0
    symbols = 0
    worst = 0
    for out in model.outputs:
        tx = stream.transmitted(out.tag)
        wrong = (fm.slice_axis(out.sym_re, order) != 2 * tx.real) | (fm.slice_axis(out.sym_im, order) != 2 * tx.imag)
        errors += int(np.sum(wrong))
        symbols += fm.BLOCK_NEW
        worst = max(worst, np.max(np.abs(out.kept_re - 2 * tx.real)), np.max(np.abs(out.kept_im - 2 * tx.imag)))
    signal = np.mean([np.mean(np.abs(h / 4096) ** 2) for h in streams.channel_response(streams.CHANNEL_A)])
    levels = 1 << (order + 1)
    symbol_power = 2 * streams.SYMBOL_STEP ** 2 * (levels ** 2 - 1) / 3
    snr_db = 10 * np.log10(signal * symbol_power / (2 * streams.NOISE_RMS ** 2))
    return errors, symbols, int(worst), snr_db


def main():
    rng = np.random.default_rng(2024)
    for scale in (1.0, 0.5):
        for name, scale, worst, rms, clean_worst, clean_rms, hits in transform_error(rng, scale):
            print(f"{name} at {scale:.1f} of full scale: max {worst:.2f} LSB, rms {rms:.3f} LSB; "
                  f"{hits} of {FRAMES} frames saturate, the others max {clean_worst:.2f} LSB, rms {clean_rms:.3f} LSB")
    relative, m = reciprocal_error()
    print(f"reciprocal: worst relative error {relative:.3e} at M = {m}")
    errors, symbols, worst, snr_db = symbol_errors()
    print(f"chain: {errors} symbol errors in {symbols}, worst deviation {worst} (half spacing 32), "
          f"SNR per branch {snr_db:.1f} dB")


if __name__ == "__main__":
    main()
