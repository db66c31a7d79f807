#!/usr/bin/env python3
"""Least-squares phase decision on the rotated bursts."""

import argparse
import sys

import numpy as np

from detection_limit import LEAD_PERIODS, SYMBOLS, TAPS, component, correlations, mixing

AMPLITUDE = 40.0
LATER_PERIODS = 10
LEAD_WORDS = 2
PROBE_WORD = 10
LATER_WINDOW_WORDS = 21
CANDIDATES = 3
WEIGHT_LOW = -32
WEIGHT_FLOOR_HIGH = 30
MINV_BITS = 24
ACCEPT_FACTOR = 2
SCORE_SHIFT = 18
THRESHOLDS = (400, 1000)
# An attempt's verdict falls 78 cycles after its anchor word leaves the deskew unit and a
# later anchor is found 8 cycles after its word leaves it, so a later word ends an attempt
# that would report only up to c_a + 69. The three words after an anchor start no attempt.
VERDICT_CYCLES = 78
ANCHOR_CYCLES = 8
LAST_ENDING_WORD = VERDICT_CYCLES - ANCHOR_CYCLES - 1
ANCHOR_GUARD_WORDS = 3
PREAMBLE_LATER_PERIODS = 8 + 32 + 35 + 17
NOISE_KINDS = (("gauss 4", "normal", 4.0), ("gauss 20", "normal", 20.0), ("uniform 20", "uniform", 20.0))

# Noise segments span words c_a - 4 to c_a + 12, with c_a at word 4
NOISE_ANCHOR = 4
NOISE_WORDS = NOISE_ANCHOR + PROBE_WORD + 3


# Turn the templates: turned[r, i, j] = t_j[(i + r) mod 45]
def rotations(templates):
    index = (np.arange(TAPS)[None, :] + np.arange(TAPS)[:, None]) % TAPS
    return np.transpose(templates[:, index], (1, 2, 0)).astype(np.int64)


# Round to nearest with halves away from zero, as the bench's round_divide does
def round_divide(numerator, denominator):
    quotient = (2 * abs(numerator) + abs(denominator)) // (2 * abs(denominator))
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


# Invert G = 32 K * sum of v v^T by exact cofactors into MINV = round(2^32 * inverse(G))
def normal_inverse(templates, k_periods):
    vectors = np.vstack([np.ones(TAPS, np.int64), templates.astype(np.int64)])
    h = vectors @ vectors.T
    cofactor = np.zeros((5, 5), dtype=object)
    for i in range(5):
        for j in range(5):
            minor = np.delete(np.delete(h, i, axis=0), j, axis=1)
            cofactor[i, j] = (-1) ** (i + j) * int(round(np.linalg.det(minor.astype(float))))
    det = sum(int(h[0, j]) * cofactor[0, j] for j in range(5))
    if det == 0:
        return "singular"
    denominator = det * 32 * k_periods
    minv = np.array([[round_divide(cofactor[j, i] << 32, denominator) for j in range(5)] for i in range(5)],
                    dtype=object)
    if any(value >= 1 << (MINV_BITS - 1) or value < -(1 << (MINV_BITS - 1)) for value in minv.flat):
        return "over 24 bits"
    return minv


# Scale the template entries of MINV into the weights w_jk and their scale u
# The scale is chosen on the floored entries up to 30, so the rounded weights stay within 6 bits.
def fit_weights(minv):
    entries = [int(minv[i, j]) for i in range(1, 5) for j in range(i, 5)]
    scale = 0
    while any(not WEIGHT_LOW <= value >> scale <= WEIGHT_FLOOR_HIGH for value in entries):
        scale += 1
    weights = np.zeros((4, 4), np.int64)
    for i in range(1, 5):
        for j in range(i, 5):
            weights[i - 1, j - 1] = weights[j - 1, i - 1] = (int(minv[i, j]) + ((1 << scale) >> 1)) >> scale
    return weights, scale


# Score every rotation of the probes P (rows of 45) in the unit's integers
def probe_scores(probe, turned, template_sums, weights):
    total = probe.sum(axis=1)
    mean = (1457 * total + (1 << 15)) >> 16
    energy = (probe ** 2).sum(axis=1) - mean * total

    # Find s, the smallest shift that brings every P[i] into 6 bits
    shift = np.zeros(len(probe), np.int64)
    for _ in range(4):
        fitted = probe >> shift[:, None]
        wide = (fitted.min(axis=1) < -32) | (fitted.max(axis=1) > 31)
        shift += wide

    b = np.einsum("ni,rij->nrj", probe, turned) - mean[:, None, None] * template_sums[None, None, :]
    beta = b >> (shift + 3)[:, None, None]
    a = (beta @ weights) >> 3
    score = (beta * a).sum(axis=2)
    widths = (int(np.abs(beta).max()), int(np.abs(a).max()), int(np.abs(score).max()), int(np.abs(energy).max()))
    return score, energy, shift, widths


# Find the share that an exact least-squares fit explains, for comparison
def exact_shares(probe, turned, templates):
    vectors = np.vstack([np.ones(TAPS), templates])
    block = np.linalg.inv(vectors @ vectors.T)[1:, 1:]
    centred = probe - probe.mean(axis=1, keepdims=True)
    b = np.einsum("ni,rij->nrj", centred, turned)
    fitted = np.einsum("nrj,jk,nrk->nr", b, block, b)
    return fitted / np.maximum((centred ** 2).sum(axis=1), 1e-9)[:, None]


# Test 2 K score 2^(u + 2s) > E 2^18 and give the share of the probe's energy that the fit explains
def accept(score, energy, shift, scale, k_periods):
    power = scale + 2 * shift
    fitted = (ACCEPT_FACTOR * k_periods * score) << np.maximum(power - SCORE_SHIFT, 0)
    limit = energy << np.maximum(SCORE_SHIFT - power, 0)
    accepted = (score >= 0) & (energy >= 0) & (fitted > limit)
    share = k_periods * score * 2.0 ** (power - SCORE_SHIFT) / np.maximum(energy, 1)
    return accepted, share


# Sum A_c, U_c and B_c of every word against the samples one period before
def word_sums(levels):
    changed = np.zeros(len(levels), bool)
    changed[TAPS:] = (levels[TAPS:] < 0) != (levels[:-TAPS] < 0)
    magnitude = np.where(levels >= 0, levels, -levels - 1)
    earlier = np.zeros(len(levels), np.int64)
    earlier[TAPS:] = magnitude[:-TAPS]
    words = len(levels) // 32
    moved = (magnitude * changed)[:32 * words].reshape(words, 32).sum(axis=1)
    kept = (magnitude * ~changed)[:32 * words].reshape(words, 32).sum(axis=1)
    before = earlier[:32 * words].reshape(words, 32).sum(axis=1)
    return moved, kept, before


# Mark reversed words, 2 A_c > 3 U_c and 2 B_c >= A_c + U_c
def reversed_words(levels):
    moved, kept, before = word_sums(levels)
    result = (2 * moved > 3 * kept) & (2 * before >= moved + kept)
    result[:(TAPS + 31) // 32] = False
    return result


# Form R(n) = sum over j of C_j[n] * C_j[n - 45] from the sample signs
def reversal_metric(signs, templates, n):
    now = templates @ signs[n - TAPS + 1:n + 1]
    before = templates @ signs[n - 2 * TAPS + 1:n - TAPS + 1]
    return int(now @ before)


# Form S(n) = R(n) + R(n + 45)
def reversal_sum(signs, templates, n):
    return reversal_metric(signs, templates, n) + reversal_metric(signs, templates, n + TAPS)


# Take the candidate with the smallest S, the first on a tie, when S <= -floor(threshold / 2)
def reversal_choice(points, sums, limit):
    best = int(np.argmin(sums))
    return points[best] if sums[best] <= -(limit // 2) else None


# List the three candidates n_i for the decided rotation
def candidates(c_a, rotation):
    first = 32 * c_a - 32 + (36 - rotation) % TAPS
    return [first + TAPS * i for i in range(CANDIDATES)]


def circular_distance(first, second):
    step = abs(first - second) % TAPS
    return min(step, TAPS - step)


# Find the detection: the first word in which a phase hits in three successive periods
# The counters count from the third word of the search, which opens with word 0.
def first_detection(metric, limit):
    hits = metric >= limit
    ends = np.arange(64 + 2 * TAPS, len(metric))
    if len(ends) == 0:
        return None
    recurring = hits[ends] & hits[ends - TAPS] & hits[ends - 2 * TAPS]
    found = np.nonzero(recurring)[0]
    if len(found) == 0:
        return None
    word = ends[found[0]] // 32
    in_word = ends[found][ends[found] // 32 == word]
    return int(in_word[np.argmax(metric[in_word])])


# Decide the phase on the probe of an anchor word and test its candidates
# Give the reversal index it would report, or None, and whether the probe was accepted.
def attempt_verdict(levels, signs, c_a, limit, lane_model):
    turned, template_sums, weights, scale, k_periods, templates = lane_model
    m = 32 * (c_a + PROBE_WORD)
    probe = (levels[m:m + TAPS] + levels[m + TAPS:m + 2 * TAPS])[None, :]
    score, energy, shift, _ = probe_scores(probe, turned, template_sums, weights)
    decided = int(np.argmax(score[0]))
    accepted, _ = accept(score[0, decided], energy[0], shift[0], scale, k_periods)
    if not accepted:
        return None, False
    points = candidates(c_a, decided)
    return reversal_choice(points, [reversal_sum(signs, templates, n) for n in points], limit), True


# Run one lane's search to its report
# The lane detects once. Every later reversed word outside the guard of the latest anchor
# starts an attempt and ends the one in progress, unless that one would report and the
# word comes after c_a + 69. Attempts are listed as (c_a, accepted, n_rev it would report).
def run_search(levels, signs, metric, reversed_flags, limit, lane_model):
    n_det = first_detection(metric, limit)
    if n_det is None:
        return None, "no detection", None, []
    attempts = []
    for c in np.nonzero(reversed_flags[n_det // 32 + 1:])[0] + n_det // 32 + 1:
        c = int(c)
        if attempts:
            c_a, _, n_rev = attempts[-1]
            if c <= c_a + ANCHOR_GUARD_WORDS:
                continue
            if n_rev is not None and c > c_a + LAST_ENDING_WORD:
                break
        if 32 * (c + PROBE_WORD) + 2 * TAPS > len(levels):
            return None, "end of preamble", n_det, attempts
        n_rev, accepted = attempt_verdict(levels, signs, c, limit, lane_model)
        attempts.append((c, accepted, n_rev))
    if not attempts:
        return None, "no anchor", n_det, attempts
    if attempts[-1][2] is None:
        return None, "no report", n_det, attempts
    return attempts[-1][2], "report", n_det, attempts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise", type=float, default=2.0)
    parser.add_argument("--dc", type=float, default=0.0)
    parser.add_argument("--window", type=int, default=1, choices=(1, 2, 3, 4), help="window factor K")
    parser.add_argument("--probes", type=int, default=25, help="noise probes a burst for each noise kind")
    parser.add_argument("--gap", default="64",
                        help="words of quiet noise before the burst, or LOW-HIGH to draw them uniformly a burst")
    parser.add_argument("--idle", type=int, default=0,
                        help="idle noise in the gap, integers drawn uniformly from -IDLE to +IDLE with no dc "
                             "(0: the condition's noise and the lane's dc)")
    arguments = parser.parse_args()
    k_periods = arguments.window
    gap_low, _, gap_high = arguments.gap.partition("-")
    gap_low = int(gap_low)
    gap_high = int(gap_high) if gap_high else gap_low
    gap_text = f"{gap_low}" if gap_low == gap_high else f"{gap_low} to {gap_high}"
    idle_text = f"idle noise within ±{arguments.idle} LSB" if arguments.idle > 0 else "the condition's noise"

    cases = ("late", "early")
    detect_back = {"late": TAPS, "early": 4 * TAPS}
    spans = {case: [] for case in cases}
    window_starts = []
    no_anchor = {case: 0 for case in cases}
    words_before = 0
    words_after = 0
    ending_words = {case: 0 for case in cases}
    ending_reach = []
    anchors_differ = 0
    wrong_phase = {case: 0 for case in cases}
    rejected = {case: 0 for case in cases}
    wrong_reversal = {(case, limit): 0 for case in cases for limit in THRESHOLDS}
    reversal_offsets = {(case, limit): {} for case in cases for limit in THRESHOLDS}
    failed_lanes = {(case, limit): 0 for case in cases for limit in THRESHOLDS}
    failed_bursts = {(case, limit): 0 for case in cases for limit in THRESHOLDS}
    no_detection = {limit: 0 for limit in THRESHOLDS}
    detected_wrong = {(case, limit): 0 for case in cases for limit in THRESHOLDS}
    weights_differ = 0
    end_metrics = []
    end_sums = []
    end_ratios = []
    phase_errors = {}
    ratios = []
    shares = []
    scales = []
    widths = [0, 0, 0, 0]
    noise_best = {name: 0.0 for name, _, _ in NOISE_KINDS}
    noise_accepted = {name: 0 for name, _, _ in NOISE_KINDS}
    noise_reversed = {(name, limit): 0 for name, _, _ in NOISE_KINDS for limit in THRESHOLDS}
    noise_passed = {(name, limit): 0 for name, _, _ in NOISE_KINDS for limit in THRESHOLDS}
    noise_probes = {name: 0 for name, _, _ in NOISE_KINDS}
    noise_exact = {name: 0.0 for name, _, _ in NOISE_KINDS}
    exact_preamble = []
    details = []
    lanes = 0
    refused = {}
    outcomes = ("n_end", "elsewhere", "none")
    quiet_early = {limit: 0 for limit in THRESHOLDS}
    quiet_anchor_gap = {limit: 0 for limit in THRESHOLDS}
    quiet_spans = {limit: [] for limit in THRESHOLDS}
    quiet_attempts = {limit: [] for limit in THRESHOLDS}
    quiet_attempts_before = {limit: [] for limit in THRESHOLDS}
    quiet_ended = {limit: {} for limit in THRESHOLDS}
    quiet_ending = {limit: [] for limit in THRESHOLDS}
    quiet_ended_real = {limit: 0 for limit in THRESHOLDS}
    quiet_no_real = {limit: 0 for limit in THRESHOLDS}
    quiet_checked = {limit: 0 for limit in THRESHOLDS}
    quiet_reach = {limit: LAST_ENDING_WORD for limit in THRESHOLDS}
    quiet_pattern_words = {limit: 0 for limit in THRESHOLDS}
    quiet_past_end = {limit: 0 for limit in THRESHOLDS}
    gaps = []
    quiet_outcome = {(group, limit, outcome): 0 for group in ("all", "gap", "before")
                     for limit in THRESHOLDS for outcome in outcomes}
    quiet_places = {limit: {} for limit in THRESHOLDS}
    quiet_reasons = {limit: {} for limit in THRESHOLDS}
    quiet_failed_bursts = {limit: 0 for limit in THRESHOLDS}
    start_details = []
    gap_words = 0
    gap_words_reversed = 0
    start_count = 0
    start_reversed = 0
    quiet_details = []
    quiet_shown = {}

    print(f"detection_ls: {arguments.bursts} bursts, noise {arguments.noise} LSB, dc up to {arguments.dc} LSB, "
          f"lane gain 0.8 to 1.2, K = {k_periods}, thresholds {THRESHOLDS[0]} and {THRESHOLDS[1]}, "
          f"seed {arguments.seed}, quiet gap {gap_text} words of {idle_text}", flush=True)
    for burst in range(arguments.bursts):
        if burst % 100 == 0:
            print(f"  burst {burst} of {arguments.bursts}", file=sys.stderr, flush=True)

        # Seed each burst on its own, so that runs at every K draw the same bursts
        random = np.random.default_rng([arguments.seed, burst])

        # Draw the pattern and its templates, then the configuration's weights
        pattern = random.choice([-1.0, 1.0], size=(4, SYMBOLS))
        steady = np.tile(pattern, (1, 5))
        templates = (np.array([component(steady[c], np.arange(2 * TAPS, 3 * TAPS)) > 0 for c in range(4)])
                     * 2 - 1).astype(np.int64)
        alpha, theta = int(random.integers(0, 90)), int(random.integers(0, 360))
        mix = mixing(np.deg2rad(alpha), np.deg2rad(theta))
        minv = normal_inverse(templates, k_periods)
        if isinstance(minv, str):
            refused[minv] = refused.get(minv, 0) + 1
            continue
        weights, scale = fit_weights(minv)
        scales.append(scale)
        if k_periods != 1:
            single = normal_inverse(templates, 1)
            weights_differ += isinstance(single, str) or not np.array_equal(fit_weights(single)[0], weights)
        turned = rotations(templates)
        template_sums = templates.sum(axis=1)

        # Build the preamble: leading periods, the inverted period, later periods
        periods = LEAD_PERIODS + 1 + LATER_PERIODS
        symbols = np.concatenate([-pattern if p == LEAD_PERIODS else pattern for p in range(periods)], axis=1)

        # Build the whole K = 1 preamble for the gap case
        # Its noise comes from a generator of its own, so the other cases draw the same samples as without it.
        quiet_random = np.random.default_rng([arguments.seed, burst, 1])
        long_periods = LEAD_PERIODS + 1 + PREAMBLE_LATER_PERIODS
        long_symbols = np.concatenate([-pattern if p == LEAD_PERIODS else pattern for p in range(long_periods)],
                                      axis=1)
        lane_model = (turned, template_sums, weights, scale, k_periods, templates)
        gap = gap_low if gap_low == gap_high else int(quiet_random.integers(gap_low, gap_high + 1))
        gaps.append(gap)

        bad = {key: False for key in failed_bursts}
        gap_bad = {limit: False for limit in THRESHOLDS}
        for lane in range(4):
            lanes += 1

            # Place burst sample 0 at a random offset within a word
            offset = int(random.integers(0, 32))
            first = 32 * LEAD_WORDS + offset
            burst_end = first + periods * TAPS
            length = 32 * ((burst_end + 31) // 32)
            n_end = first + TAPS * (LEAD_PERIODS + 1) - 1
            waves = np.array([component(symbols[c], np.arange(length) - first) for c in range(4)])

            # Sample the lane with gain, dc and noise, rounded and clipped to 8 bits
            gain = random.uniform(0.8, 1.2)
            dc = random.uniform(-arguments.dc, arguments.dc)
            raw = gain * AMPLITUDE * (mix[lane] @ waves) + dc + arguments.noise * random.standard_normal(length)
            levels = np.clip(np.floor(raw + 0.5), -128, 127).astype(np.int64)
            signs = np.where(levels >= 0, 1, -1)

            # Check that some phase hits in three successive leading periods at each threshold
            metric = (correlations(templates, signs) ** 2).sum(axis=1)
            ends = np.arange(first + 3 * TAPS - 1, first + LEAD_PERIODS * TAPS)
            recurring = np.minimum(np.minimum(metric[ends - TAPS + 1], metric[ends - 2 * TAPS + 1]),
                                   metric[ends - 3 * TAPS + 1]).max()
            detects = {limit: recurring >= limit for limit in THRESHOLDS}
            for limit in THRESHOLDS:
                no_detection[limit] += not detects[limit]
            end_metrics.append(reversal_metric(signs, templates, n_end))
            end_sums.append(reversal_sum(signs, templates, n_end))
            end_ratios.append(-end_sums[-1] / recurring)

            # Count reversed words that lie wholly in the pattern
            reversed_flags = reversed_words(levels)
            earliest = (n_end - detect_back["early"]) // 32
            for c in range(earliest + 1, burst_end // 32):
                if not reversed_flags[c]:
                    continue
                if 32 * c + 31 <= n_end - TAPS:
                    words_before += 1
                elif 32 * c - TAPS > n_end + TAPS:
                    words_after += 1

            anchors = {}
            for case in cases:
                # Find the anchor word after the detection word
                c_det = (n_end - detect_back[case]) // 32
                later = np.nonzero(reversed_flags[c_det + 1:])[0]
                if len(later) == 0:
                    no_anchor[case] += 1
                    for limit in THRESHOLDS:
                        failed_lanes[case, limit] += 1
                        bad[case, limit] = True
                    continue
                c_a = c_det + 1 + int(later[0])
                anchors[case] = c_a
                spans[case].append(n_end - 32 * c_a)

                # Count reversed words after the anchor's guard, which would end its attempt,
                # in the words that lie wholly in the periods built
                stop = min(c_a + LAST_ENDING_WORD + 1, burst_end // 32)
                ending_words[case] += int(reversed_flags[c_a + ANCHOR_GUARD_WORDS + 1:stop].sum())
                ending_reach.append(stop - 1 - c_a)

                # Fold the probe and score every rotation
                m = 32 * (c_a + PROBE_WORD)
                if m + 2 * TAPS > burst_end:
                    raise RuntimeError(f"burst {burst} lane {lane}: the probe runs past the periods built")
                probe = (levels[m:m + TAPS] + levels[m + TAPS:m + 2 * TAPS])[None, :]
                score, energy, shift, sizes = probe_scores(probe, turned, template_sums, weights)
                widths = [max(old, new) for old, new in zip(widths, sizes)]
                score, energy, shift = score[0], energy[0], shift[0]
                decided = int(np.argmax(score))
                template_phase = (m - n_end - 1) % TAPS
                accepted, share = accept(score[decided], energy, shift, scale, k_periods)
                phase_failed = False
                if decided != template_phase:
                    wrong_phase[case] += 1
                    error = (decided - template_phase + TAPS // 2) % TAPS - TAPS // 2
                    phase_errors[error] = phase_errors.get(error, 0) + 1
                    phase_failed = True
                if not accepted:
                    rejected[case] += 1
                    phase_failed = True
                window_starts.append(m - n_end + (32 * LATER_WINDOW_WORDS if k_periods == 1 else 0))
                far = max(score[r] for r in range(TAPS) if circular_distance(r, template_phase) >= 2)
                ratios.append(score[template_phase] / far if far > 0 else np.inf)
                shares.append(share)
                exact_preamble.append(exact_shares(probe, turned, templates)[0, decided])

                # Test the three candidates at the decided phase for a reversal
                points = candidates(c_a, decided)
                sums = [reversal_sum(signs, templates, n) for n in points]
                outcome = {}
                for limit in THRESHOLDS:
                    n_rev = reversal_choice(points, sums, limit)
                    outcome[limit] = n_rev
                    lane_failed = phase_failed
                    if n_rev != n_end:
                        wrong_reversal[case, limit] += 1
                        place = "none" if n_rev is None else f"{n_rev - n_end:+d}"
                        found = reversal_offsets[case, limit]
                        found[place] = found.get(place, 0) + 1
                        detected_wrong[case, limit] += detects[limit]
                        lane_failed = True
                    if lane_failed:
                        failed_lanes[case, limit] += 1
                        bad[case, limit] = True
                missed = [limit for limit in THRESHOLDS if outcome[limit] != n_end and detects[limit]]
                if phase_failed or outcome[THRESHOLDS[0]] != n_end or missed:
                    turned_signs = int(((levels[n_end - TAPS + 1:n_end + 1] < 0)
                                        != (levels[n_end - 2 * TAPS + 1:n_end - TAPS + 1] < 0)).sum())
                    places = ", ".join(f"{'none' if outcome[limit] is None else outcome[limit] - n_end} at {limit}"
                                       for limit in THRESHOLDS)
                    details.append(f"{case:5s} burst {burst} lane {lane}: alpha {alpha} theta {theta} "
                                   f"gain {gain:.3f} dc {dc:+.2f} offset {offset}, n_end - 32*c_a "
                                   f"{n_end - 32 * c_a}, rotation {decided} (template {template_phase}), "
                                   f"share {share:.3f} (exact {exact_preamble[-1]:.3f}), recurring metric "
                                   f"{int(recurring)}, signs turned in the inverted period {turned_signs} of 45, "
                                   f"n_rev - n_end {places}, S at the candidates {sums}")
            if len(anchors) == 2 and anchors["late"] != anchors["early"]:
                anchors_differ += 1

            # Place the burst after a quiet gap
            # With --idle the gap holds the bench's idle noise, integers drawn uniformly within
            # the bound with no dc and no gain; otherwise the condition's noise and the lane's dc.
            gap_first = 32 * gap + offset
            gap_end = gap_first + TAPS * (LEAD_PERIODS + 1) - 1
            gap_length = gap_first + long_periods * TAPS
            waves = np.array([component(long_symbols[c], np.arange(gap_length) - gap_first) for c in range(4)])
            raw = (gain * AMPLITUDE * (mix[lane] @ waves) + dc
                   + arguments.noise * quiet_random.standard_normal(gap_length))
            if arguments.idle > 0:
                raw[:gap_first] = quiet_random.integers(-arguments.idle, arguments.idle + 1, gap_first)
            gap_levels = np.clip(np.floor(raw + 0.5), -128, 127).astype(np.int64)
            gap_signs = np.where(gap_levels >= 0, 1, -1)
            gap_metric = np.zeros(gap_length, np.int64)
            gap_metric[TAPS - 1:] = (correlations(templates, gap_signs) ** 2).sum(axis=1)
            gap_flags = reversed_words(gap_levels)

            # Count reversed gap and burst-start words
            noise_words = slice((TAPS + 31) // 32, gap_first // 32)
            start_words = slice((gap_first + 31) // 32, (gap_first + TAPS + 31) // 32)
            gap_words += noise_words.stop - noise_words.start
            gap_words_reversed += int(gap_flags[noise_words].sum())
            start_count += start_words.stop - start_words.start
            start_reversed += int(gap_flags[start_words].sum())
            moved, kept, before = word_sums(gap_levels)
            for c in np.nonzero(gap_flags[start_words])[0] + start_words.start:
                start_details.append(f"burst {burst} lane {lane}: dc {dc:+.2f}, word {c} starts at burst sample "
                                     f"{32 * c - gap_first}, A {moved[c]} U {kept[c]} B {before[c]}")

            # Follow the search at each threshold
            # An anchor counts as on the inverted period or later when its word ends at or after
            # the period's first sample; the first such attempt is the real one.
            inverted_first = gap_end - TAPS + 1
            for limit in THRESHOLDS:
                n_rev, reason, n_det, attempts = run_search(gap_levels, gap_signs, gap_metric, gap_flags,
                                                            limit, lane_model)
                groups = ["all"]
                if n_det is not None and n_det < gap_first + 3 * TAPS - 1:
                    quiet_early[limit] += 1
                if n_det is not None and n_det < gap_first:
                    groups.append("gap")
                if attempts and 32 * attempts[0][0] + 31 < inverted_first:
                    groups.append("before")
                    quiet_anchor_gap[limit] += 32 * attempts[0][0] + 31 < gap_first
                if n_det is not None:
                    quiet_attempts[limit].append(len(attempts))
                    quiet_attempts_before[limit].append(sum(1 for c, _, _ in attempts
                                                            if 32 * c + 31 < inverted_first))

                # Attempts that would have reported but were ended by a later anchor, and the
                # words from each to the anchor that ended it
                for (c, _, would), (ender, _, _) in zip(attempts[:-1], attempts[1:]):
                    if would is not None:
                        place = "n_end" if would == gap_end else f"{would - gap_end:+d}"
                        quiet_ended[limit][place] = quiet_ended[limit].get(place, 0) + 1
                        quiet_ending[limit].append(ender - c)
                        quiet_ended_real[limit] += 32 * ender + 31 >= inverted_first

                # Reversed words after the real anchor's guard, up to its verdict
                real = [c for c, _, _ in attempts if 32 * c + 31 >= inverted_first]
                if n_det is not None and not real:
                    quiet_no_real[limit] += 1
                    later = [int(c) for c in np.nonzero(gap_flags)[0]
                             if c > n_det // 32 and 32 * c + 31 >= inverted_first]
                    real = later[:1]
                if real:
                    stop = min(real[0] + LAST_ENDING_WORD + 1, gap_length // 32)
                    quiet_checked[limit] += 1
                    quiet_reach[limit] = min(quiet_reach[limit], stop - 1 - real[0])
                    for c in np.nonzero(gap_flags[real[0] + ANCHOR_GUARD_WORDS + 1:stop])[0]:
                        quiet_pattern_words[limit] += 1
                        quiet_details.append(f"threshold {limit} burst {burst} lane {lane}: reversed word "
                                             f"c_a + {int(c) + ANCHOR_GUARD_WORDS + 1} after the real anchor "
                                             f"(n_end - 32*c_a {gap_end - 32 * real[0]})")

                gap_bad[limit] |= n_rev != gap_end
                if n_rev is not None:
                    c_a = attempts[-1][0]
                    quiet_past_end[limit] += c_a + LAST_ENDING_WORD >= gap_length // 32
                if n_rev == gap_end:
                    outcome = "n_end"
                    quiet_spans[limit].append(gap_end - 32 * c_a)
                elif n_rev is not None:
                    outcome = "elsewhere"
                    place = f"{n_rev - gap_end:+d}"
                    quiet_places[limit][place] = quiet_places[limit].get(place, 0) + 1
                else:
                    outcome = "none"
                    quiet_reasons[limit][reason] = quiet_reasons[limit].get(reason, 0) + 1
                for group in groups:
                    quiet_outcome[group, limit, outcome] += 1
                shown = quiet_shown.get((limit, reason), 0)
                if outcome == "elsewhere" or (outcome == "none" and shown < 20):
                    quiet_shown[limit, reason] = shown + 1
                    steps = ", ".join(f"(n_end - 32*c_a {gap_end - 32 * c}, "
                                      f"{'accepted' if accepted else 'refused'}, "
                                      f"{'none' if would is None else f'n_rev - n_end {would - gap_end:+d}'})"
                                      for c, accepted, would in attempts)
                    quiet_details.append(f"threshold {limit} burst {burst} lane {lane}: gap {gap} words, "
                                         f"dc {dc:+.2f}, offset {offset}, {reason}"
                                         f"{'' if n_rev is None else f' at n_end {n_rev - gap_end:+d}'}, "
                                         f"n_det {'none' if n_det is None else f'{n_det - gap_first:+d}'} "
                                         f"from the burst start, attempts: {steps if steps else 'none'}")
        for key in failed_bursts:
            failed_bursts[key] += bad[key]
        for limit in THRESHOLDS:
            quiet_failed_bursts[limit] += gap_bad[limit]

        # Score probes of noise alone with this burst's templates and weights, then test their candidates
        for name, kind, size in NOISE_KINDS:
            shape = (arguments.probes, 32 * NOISE_WORDS)
            if kind == "normal":
                noise = size * random.standard_normal(shape)
            else:
                noise = random.uniform(-size, size, shape)
            levels = np.clip(np.floor(noise + 0.5), -128, 127).astype(np.int64)
            m = 32 * (NOISE_ANCHOR + PROBE_WORD)
            probe = levels[:, m:m + TAPS] + levels[:, m + TAPS:m + 2 * TAPS]
            score, energy, shift, sizes = probe_scores(probe, turned, template_sums, weights)
            widths = [max(old, new) for old, new in zip(widths, sizes)]
            decided = np.argmax(score, axis=1)
            best = score[np.arange(len(score)), decided]
            accepted, share = accept(best, energy, shift, scale, k_periods)

            signs = np.where(levels >= 0, 1, -1)
            windows = np.lib.stride_tricks.sliding_window_view(signs, TAPS, axis=1)
            correlation = windows @ templates.T
            ends = np.array([candidates(NOISE_ANCHOR, int(rotation)) for rotation in decided])
            rows = np.arange(len(ends))[:, None]
            now = correlation[rows, ends - TAPS + 1]
            sums = ((now * correlation[rows, ends - 2 * TAPS + 1]).sum(axis=2)
                    + (now * correlation[rows, ends + 1]).sum(axis=2))
            for limit in THRESHOLDS:
                turned_over = sums.min(axis=1) <= -(limit // 2)
                noise_reversed[name, limit] += int(turned_over.sum())
                noise_passed[name, limit] += int((turned_over & accepted).sum())
            noise_probes[name] += len(best)
            noise_accepted[name] += int(accepted.sum())
            noise_best[name] = max(noise_best[name], float(share.max()))
            noise_exact[name] = max(noise_exact[name], float(exact_shares(probe, turned, templates).max()))

    # Report
    refusals = ", ".join(f"{refused[reason]} {reason}" for reason in sorted(refused))
    print(f"detection_ls: lanes {lanes}, patterns refused {refusals if refusals else 'none'}, weight scale u "
          f"{min(scales)} to {max(scales)}")
    if k_periods != 1:
        print(f"detection_ls: patterns whose weights differ from those at K = 1 {weights_differ}")
    for case in cases:
        span = spans[case]
        outside = sum(1 for value in span if not 13 <= value <= 65)
        print(f"detection_ls: {case:5s} detection  n_end - 32*c_a {min(span)} to {max(span)}, "
              f"outside 13 to 65 {outside}, no anchor {no_anchor[case]}")
    print(f"detection_ls: reversed words in the pattern before the inverted period {words_before}, "
          f"after the period that follows it {words_after}")
    print(f"detection_ls: reversed words from c_a + {ANCHOR_GUARD_WORDS + 1} to c_a + {LAST_ENDING_WORD} "
          f"(built to c_a + {min(ending_reach)} to {max(ending_reach)}), late {ending_words['late']}, "
          f"early {ending_words['early']}")
    print(f"detection_ls: lanes whose late and early anchors differ {anchors_differ}")
    print(f"detection_ls: window start after n_end {min(window_starts)} to {max(window_starts)}")
    for case in cases:
        print(f"detection_ls: {case:5s} wrong phase {wrong_phase[case]}, not accepted {rejected[case]}")
    for limit in THRESHOLDS:
        print(f"detection_ls: threshold {limit:4d} lanes with no recurring hit in the leading periods "
              f"{no_detection[limit]}")
        for case in cases:
            found = reversal_offsets[case, limit]
            places = ", ".join(f"{place}: {found[place]}" for place in sorted(found))
            print(f"detection_ls: threshold {limit:4d} {case:5s} reversal not at n_end "
                  f"{wrong_reversal[case, limit]}{f' ({places})' if places else ''}, in lanes with a "
                  f"recurring hit {detected_wrong[case, limit]}, failed lanes "
                  f"{failed_lanes[case, limit]} ({100.0 * failed_lanes[case, limit] / lanes:.2f}%), "
                  f"failed bursts {failed_bursts[case, limit]}")
    print(f"detection_ls: R(n_end) {min(end_metrics)} to {max(end_metrics)}, median "
          f"{float(np.median(end_metrics)):.0f}")
    print(f"detection_ls: S(n_end) {min(end_sums)} to {max(end_sums)}, median "
          f"{float(np.median(end_sums)):.0f}")
    print(f"detection_ls: -S(n_end) over the largest recurring metric {min(end_ratios):.3f} to {max(end_ratios):.3f}, "
          f"1st percentile {float(np.percentile(end_ratios, 1)):.3f}, median {float(np.median(end_ratios)):.3f}")
    spread = ", ".join(f"{error:+d}: {phase_errors[error]}" for error in sorted(phase_errors))
    print(f"detection_ls: phase errors in samples {spread if spread else 'none'}")
    print(f"detection_ls: smallest score ratio, template phase to best at 2 or more away {min(ratios):.3f}")
    print(f"detection_ls: acceptance share on the preamble {min(shares):.3f} to {max(shares):.3f}, "
          f"median {float(np.median(shares)):.3f}")
    for line in details:
        print(f"detection_ls: failed {line}")
    print(f"detection_ls: exact least-squares share on the preamble {min(exact_preamble):.3f} to "
          f"{max(exact_preamble):.3f}")
    print(f"detection_ls: largest magnitudes, beta {widths[0]}, a {widths[1]}, score {widths[2]}, E {widths[3]}")
    print(f"detection_ls: gap {gap_text} words (mean {float(np.mean(gaps)):.1f}) of {idle_text}, reversed words of "
          f"noise alone {gap_words_reversed} of {gap_words}, reversed burst words that start before its sample 45 "
          f"{start_reversed} of {start_count}")
    for limit in THRESHOLDS:
        title = f"detection_ls: gap {gap_text} words, threshold {limit:4d}"
        detected = sum(quiet_outcome["gap", limit, outcome] for outcome in outcomes)
        anchored = sum(quiet_outcome["before", limit, outcome] for outcome in outcomes)
        counts = quiet_attempts[limit]
        before = quiet_attempts_before[limit]
        print(f"{title}: first detection with a window in the gap {quiet_early[limit]}, ending in the gap "
              f"{detected}; first anchor before the inverted period {anchored} (in the gap "
              f"{quiet_anchor_gap[limit]})")
        print(f"{title}: attempts a detecting lane {float(np.mean(counts)) if counts else 0:.2f} mean, "
              f"{max(counts, default=0)} max, lanes with more than one {sum(1 for n in counts if n > 1)}; "
              f"before the inverted period {float(np.mean(before)) if before else 0:.2f} mean, "
              f"{max(before, default=0)} max")
        for group, name in (("all", "all lanes"), ("gap", "first detection ending in the gap"),
                            ("before", "first anchor before the inverted period")):
            counts = ", ".join(f"{outcome} {quiet_outcome[group, limit, outcome]}" for outcome in outcomes)
            print(f"{title}, {name:39s} reports {counts}")
        places = ", ".join(f"{place}: {count}" for place, count in sorted(quiet_places[limit].items()))
        reasons = ", ".join(f"{reason}: {count}" for reason, count in sorted(quiet_reasons[limit].items()))
        print(f"{title}, reports elsewhere {places if places else 'none'}; no report "
              f"{reasons if reasons else 'none'}; failed bursts {quiet_failed_bursts[limit]}")
        span = quiet_spans[limit]
        ended = ", ".join(f"{place}: {count}" for place, count in sorted(quiet_ended[limit].items()))
        print(f"{title}, n_end - 32*c_a of the attempts reporting n_end "
              f"{f'{min(span)} to {max(span)}' if span else 'none'}; "
              f"reports whose words to c_a + {LAST_ENDING_WORD} pass the periods built {quiet_past_end[limit]}; "
              f"attempts ended that would have reported {ended if ended else 'none'}")
        if quiet_ending[limit]:
            print(f"{title}, of these ended by the real anchor or a later one {quiet_ended_real[limit]}, words from "
                  f"the attempt's anchor to the one that ended it {min(quiet_ending[limit])} to "
                  f"{max(quiet_ending[limit])} (at most {LAST_ENDING_WORD})")
        print(f"{title}, real anchors (the first on the inverted period or later) {quiet_checked[limit]}, "
              f"lanes without such an attempt {quiet_no_real[limit]}, reversed words from c_a + "
              f"{ANCHOR_GUARD_WORDS + 1} to c_a + "
              f"{min(quiet_reach[limit], LAST_ENDING_WORD)} {quiet_pattern_words[limit]}")
    for line in start_details:
        print(f"detection_ls: gap reversed burst word {line}")
    for line in quiet_details:
        print(f"detection_ls: gap failed {line}")
    for name, _, _ in NOISE_KINDS:
        passed = ", ".join(f"S <= -{limit // 2} {noise_reversed[name, limit]}, both {noise_passed[name, limit]}"
                           for limit in THRESHOLDS)
        print(f"detection_ls: noise {name:10s} probes {noise_probes[name]}, largest share "
              f"{noise_best[name]:.3f}, above 1/2 {noise_accepted[name]}, largest exact share "
              f"{noise_exact[name]:.3f}, {passed}")


if __name__ == "__main__":
    main()
