Preamble detection under rotation and on noise (detection_probe_1)
==================================================================

The lane's peak search (``bacq_peak``, and ``lane_search`` in the reference model)
squares and sums the four sign correlations, takes the first template phase whose
hit counter reaches 3, and then looks for the sign reversal at that phase only. The
window and the refined skew follow from that reversal. Under a polarization
rotation the peak metric falls close to the sidelobes, and with lane dc and noise
close to the noise, so an off-phase sample can reach 3 hits first. The lane then
reverses that sample's distance away from the end of the inverted period, or not at
all. The specification describes this under Lane partition, Peak search and detection.

Three bench runs now show the case on the RTL. They are listed misses: they fail on
the present RTL, they are not in the sign-off bench lists of ``designs/bacq_top.json``
and ``designs/bacq_lane.json``, and ``make detection`` runs them. The RTL and the
reference model are unchanged.

Runs
----

Every run uses four random 45-bit templates whose normal matrix fits 24 bits, K = 1,
default seeds, and the integration's preamble (6 leading periods, the inverted
period, 43 + 32 periods, then payload) starting after the burst's first word. The
rotated bursts carry ``add_burst`` with the polarization angle theta from 0 to 89
degrees and the carrier phase phi from 0 to 359 degrees at random, A = 40 LSB, and
lane offsets of 0 to 30 samples.

===============  =========  ===========================================  ========================
run              threshold  stimulus                                     pass condition
===============  =========  ===========================================  ========================
``rotation``     400        12 rotated bursts, 2 LSB of noise            every burst refined, every
                                                                         lane reversed exactly at
                                                                         the end of its inverted
                                                                         period
``noise``        400        10 grants without a burst (search 250        every grant closed as
                            cycles, length 400), noise of up to 20 LSB   missed at its deadline
``rotation_dc``  1,000      30 rotated bursts, lane dc up to 6 LSB,      as ``rotation``
                            3 LSB of noise
===============  =========  ===========================================  ========================

The bench converts each lane's reversal index back to the transmitted sample through
the read order that it follows and the lane offset that it applied, and compares it
with the last sample of the inverted period that the stimulus placed. Every bad
burst is listed with its lanes, theta, phi and the reversal error in samples. The
judgement runs in the bench's report, so its list and FIGURE lines also appear when
the error limit stops a run. On 30 unmixed bursts at A = 60 and a threshold of 1,000
the judgement read 0 bad lanes, which confirms the conversion.

Results on the present RTL
--------------------------

``make detection`` runs seeds 1 to 3 and read 0 passed, 9 failed in about 7 s.
With ``DETECTION_SEEDS="1 2 3 4 5 6"`` it ran 18 runs in about 12 s, of which 17
failed and ``rotation_dc`` with seed 4 passed. Each run took under 2 s of wall time
after the first build.

Some lines of seed 1::

  rotation: burst 0 lane 1 (theta 15 phi 148) reversed 16 samples from the end of its inverted period
  rotation: burst 0 lane 2 (theta 15 phi 148) reversed -17 samples from the end of its inverted period
  FIGURE rotation_bad_bursts 12
  BENCH FAIL cycle 3015: 12 of 12 bursts were not refined with every lane reversed at the end of its inverted period
  noise: burst 2 (ONU 112) reversed on every lane (rev_pos 52136 50454 52536 48918), refined swap seen
  rotation_dc: burst 13 lane 2 (theta 23 phi 232) reversed 45 samples from the end of its inverted period
  rotation_dc: burst 0 (ONU 70, theta 26 phi 110) was not refined

================================  =====  =====  =====  =====  =====  =====
figure                            1      2      3      4      5      6
================================  =====  =====  =====  =====  =====  =====
rotation, bad bursts of 12        12     11     12     10     11     12
rotation, bad lanes of 48         26     28     24     19     25     24
rotation, worst error (samples)   30     26     29     27     26     24
noise, reversed on every lane     4      2      5      3      4      1
noise, refined swap seen          2      1      4      1      3      0
noise, missed                     3      0      5      7      4      0
noise, unjudged                   3      8      0      0      2      9
rotation_dc, bad bursts of 30     19     3      20     0      10     11
rotation_dc, missed               18     3      16     0      8      11
rotation_dc, bad lanes of 120     25     4      28     0      10     12
================================  =====  =====  =====  =====  =====  =====

No rotated burst at the threshold of 400 was missed, but 68 of 72 were refined with
at least one lane reversed off the end of its inverted period. Over the six seeds
120 lanes reversed off it, 75 of them early, and 32 within 4 samples. The most
common errors were -18 samples (12 lanes) and -1 sample (11 lanes). At the threshold
of 1,000, 56 of 180 bursts were missed. An error of exactly +45 samples in
``rotation_dc`` comes from a lane whose third hit at the peak phase falls on the
inverted period itself, because the squared metric does not see the sign. The
reversal check then finds the sign change one period late.

Evaluation on the reference model
---------------------------------

A model-level evaluation, which is not committed, ran the model's search and a
candidate rule on the same stimulus without the RTL, over 10 template seeds (12
bursts a seed for a, 10 grants for b and 30 bursts for c). The candidate rule takes
the largest metric among the samples that reach 3 hits over the word of the first
reach and the next. It then checks the lock once a period, and reverses on
R <= -threshold, holds on R >= threshold, and otherwise drops the lock. The current
rule is the RTL's. A bad burst has any lane missed or reversed away from the end of
its inverted period.

=========  ================  ==================  ==================  ==================
threshold  a, bad of 120     b, refined of 100   c, bad of 300       c, missed of 300
           (new / current)   (new / current)     (new / current)     (new / current)
=========  ================  ==================  ==================  ==================
300        94 / 120          2 / 100             210 / 294           124 / 5
400        47 / 109          0 / 50              111 / 275           69 / 3
500        35 / 76           0 / 0               74 / 218            47 / 1
600        19 / 51           0 / 0               39 / 108            28 / 1
700        11 / 27           0 / 0               46 / 58             39 / 10
1,000      38 / 33           0 / 0               126 / 101           122 / 80
=========  ================  ==================  ==================  ==================

No threshold meets the expectation with either rule. A search window of one whole
period after the first reach gave 47 of 120 for a and 94 of 300 for c at 400.

The limit is in the metric, not in the choice of phase. In 36 of 480 lanes (about
7.5%) under random rotations at A = 40 and 2 LSB of noise, some off-phase sample of
the leading periods has a sign metric at or above the least metric of the template
phase, at distances up to 22 samples either side (-1 the most common). With two-bit
samples the count is 7 of 480, and with full 8-bit samples 2 of 480. So no rule that
picks the phase by the sign metric can serve every rotation.

The reversal gives no second chance either. At a phase d samples after the true end
of the inverted period, R is exactly -M at that phase, so the reversal check confirms
a wrong phase as readily as the right one, and only the template phase gives the
exact end. A reversal taken from the signs' own period-to-period correlation, which
does not depend on the phase, always reversed and never refined on noise, but landed
1 to 4 samples away from the end.

The options that remain are design decisions:

- Accept a reversal tolerance of a few samples, with the reversal from the
  period-to-period sign correlation, and specify the skew and window error it leaves.
- Correlate multi-bit samples, at several times the correlator's area (about 30,000
  cells a lane now).
- Search the reversal over every phase rather than the detected one.
- Narrow the requirement on weak mixes, so that the link need not detect them at
  the threshold that keeps noise out.

What failed or went unchecked
-----------------------------

- The ``noise`` runs end at the bench's error limit in five of six seeds. Where every
  lane reverses on noise less than a window before the deadline, the bench closes its
  estimators at the deadline ("its search ends before the estimation window"). The
  RTL keeps the search open until the solver answers or its refine limit runs out,
  and the bench then cannot explain the output words. Grants after that point are
  counted as unjudged. With seed 4 MISSED_COUNT read 9 where the bench expected 7,
  which fits the two such grants being closed as missed after their deadline, and
  DROPPED_COUNT read 2. The bench predicts neither.
- The bench judges the reference model's reversal index, which it keeps in step with
  the RTL through the output words and the refined states. It does not probe
  ``rev_pos`` in the RTL.
- The weakness was first reported with 6 to 10 bad bursts of 12 for ``rotation``,
  7 of 10 grants refined for ``noise`` and 1 to 5 missed of 30 for ``rotation_dc``.
  These runs read 10 to 12, 1 to 5 reversed (0 to 4 refined, with grants left
  unjudged), and 0 to 18. The current rule's figures in the evaluation (109 of 120,
  50 of 100, 80 of 300) agree with these runs better than the first report does.
- The three runs were run in the simulator only. The signed-off bench, which
  compiles the same file, passes at both levels (top 20 of 20, lane 16 of 16).
- ``rotation_dc`` passes with seed 4, so a single seed does not always show the
  miss at the threshold of 1,000.
