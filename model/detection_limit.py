#!/usr/bin/env python3
"""Preamble phase decisions on the bench's rotated bursts."""

import argparse

import numpy as np

TAPS = 45
SYMBOLS = 28
SAMPLE_PHASE = 0.2
LEAD_PERIODS = 6


# Waveform of one component through its symbols, sampled as the bench does
def component(symbols, samples):
    tau = (samples + SAMPLE_PHASE) * SYMBOLS / TAPS - 0.5
    index = np.floor(tau).astype(int)
    fraction = tau - index
    count = len(symbols)
    first = np.where((index >= 0) & (index < count), symbols[np.clip(index, 0, count - 1)], 0.0)
    second = np.where((index + 1 >= 0) & (index + 1 < count), symbols[np.clip(index + 1, 0, count - 1)], 0.0)
    return (1.0 - fraction) * first + fraction * second


# Polarization rotation by alpha, then carrier phase theta
def mixing(alpha, theta):
    ca, sa, ct, st = np.cos(alpha), np.sin(alpha), np.cos(theta), np.sin(theta)
    return np.array([[ct * ca, -st * ca, -ct * sa, st * sa],
                     [st * ca, ct * ca, -st * sa, -ct * sa],
                     [ct * sa, -st * sa, ct * ca, -st * ca],
                     [st * sa, ct * sa, st * ca, ct * ca]])


# Metrics of every window end over the samples, templates as rows of +-1
def correlations(templates, values):
    windows = np.lib.stride_tricks.sliding_window_view(values, TAPS)
    return windows @ templates.T


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise", type=float, default=2.0)
    parser.add_argument("--dc", type=float, default=0.0)
    arguments = parser.parse_args()
    random = np.random.default_rng(arguments.seed)

    counts = dict(lanes=0, late_boundary=0, steady_inverted=0, leading_max=0, run_and_metric=0, raw_refine=0)
    errors = {}
    bad_bursts = dict(leading_max=0, run_and_metric=0, raw_refine=0)
    for burst in range(arguments.bursts):
        # Templates: signs of the steady pattern at the sampling phase
        pattern = random.choice([-1.0, 1.0], size=(4, SYMBOLS))
        steady = np.tile(pattern, (1, 5))
        templates = np.array([component(steady[c], np.arange(2 * TAPS, 3 * TAPS)) > 0 for c in range(4)]) * 2 - 1
        mix = mixing(np.deg2rad(random.integers(0, 90)), np.deg2rad(random.integers(0, 360)))

        # Preamble: leading periods, the inverted period, then normal periods
        periods = LEAD_PERIODS + 1 + 4
        symbols = np.concatenate([-pattern if p == LEAD_PERIODS else pattern for p in range(periods)], axis=1)
        lead_in = 100
        samples = np.arange(-lead_in, periods * TAPS)
        waves = np.array([component(symbols[c], samples) for c in range(4)])
        end = lead_in + TAPS * (LEAD_PERIODS + 1) - 1
        steady_waves = np.array([component(steady[c], np.arange(2 * TAPS, 4 * TAPS - 1)) for c in range(4)])

        wrong = set()
        for lane in range(4):
            counts["lanes"] += 1

            # Noiseless steady period: does another phase reach the template phase's metric?
            signs = np.where(np.floor(40.0 * mix[lane] @ steady_waves + 0.5) >= 0, 1, -1)
            metric = (correlations(templates, signs) ** 2).sum(axis=1)
            if metric[1:].max() >= metric[0]:
                counts["steady_inverted"] += 1

            # Noiseless first sample of the inverted period: does its sign follow the inversion?
            clean = np.floor(40.0 * mix[lane] @ waves + 0.5)
            start = end - TAPS + 1
            if (clean[start] >= 0) == (clean[start - TAPS] >= 0):
                counts["late_boundary"] += 1

            # The lane's samples with dc and noise
            dc = random.uniform(-arguments.dc, arguments.dc)
            raw = 40.0 * mix[lane] @ waves + dc + arguments.noise * random.standard_normal(len(samples))
            levels = np.clip(np.floor(raw + 0.5), -128, 127)
            signs = np.where(levels >= 0, 1, -1)

            # Metric of each window end, summed by phase over the leading periods
            metric = np.zeros(len(signs))
            metric[TAPS - 1:] = (correlations(templates, signs) ** 2).sum(axis=1)
            leading = np.zeros(TAPS)
            for n in range(end - 5 * TAPS + 1, end - TAPS + 1):
                leading[(n - end) % TAPS] += metric[n]

            # Rule 1: the phase of the largest sum over the leading periods
            if np.argmax(leading) != 0:
                counts["leading_max"] += 1
                wrong.add("leading_max")

            # Rule 2: the run of period-to-period sign changes, then the largest sum within 3 samples
            changed = np.zeros(len(signs), int)
            changed[TAPS:] = signs[TAPS:] != signs[:-TAPS]
            run = np.convolve(changed, np.ones(2 * TAPS, int), "valid")
            run_end = int(np.argmax(run)) + 2 * TAPS - 1
            candidates = list(range(run_end - TAPS - 3, run_end - TAPS + 4))
            choice = candidates[int(np.argmax([leading[(c - end) % TAPS] for c in candidates]))]
            if choice != end:
                counts["run_and_metric"] += 1
                errors[choice - end] = errors.get(choice - end, 0) + 1
                wrong.add("run_and_metric")

            # Rule 3: raw samples against the templates at 7 phases, over the last two leading periods
            scores = []
            for shift in range(-3, 4):
                total = 0.0
                for period in (1, 2):
                    window = levels[end - TAPS * period + shift - TAPS + 1:end - TAPS * period + shift + 1]
                    total += ((templates @ window) ** 2).sum()
                scores.append(total)
            if int(np.argmax(scores)) != 3:
                counts["raw_refine"] += 1
                wrong.add("raw_refine")
        for name in wrong:
            bad_bursts[name] += 1

    lanes = counts["lanes"]
    print(f"detection_limit: {arguments.bursts} bursts, {lanes} lanes, noise {arguments.noise} LSB, "
          f"dc up to {arguments.dc} LSB, seed {arguments.seed}")
    for name in ("late_boundary", "steady_inverted", "leading_max", "run_and_metric", "raw_refine"):
        line = f"detection_limit: {name:16s} {counts[name]:5d} lanes  {100.0 * counts[name] / lanes:6.2f}%"
        if name in bad_bursts:
            line += f"  {bad_bursts[name]:4d} bursts  {100.0 * bad_bursts[name] / arguments.bursts:6.2f}%"
        print(line)
    spread = ", ".join(f"{error:+d}: {errors[error]}" for error in sorted(errors))
    print(f"detection_limit: run_and_metric errors in samples {spread}")


if __name__ == "__main__":
    main()
