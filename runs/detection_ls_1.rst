Least-squares phase decision on the rotated bursts (detection_ls_1)
===================================================================

The run asked whether the decision of the Redondo-BurstAcq specification, section
Peak search and detection (Anchor, Probe and phase decision, Reversal, Timing and
restart), puts every lane at the end of its inverted period on the stimulus of run
detection_limit_1, how often probes of noise alone get through it, and what a lane
reports when its search opens on quiet noise some time before the burst arrives. It
evaluates the stimulus definition and the specification's integer arithmetic, not the
RTL.

The figures that the specification quotes from this run hold in the four conditions:

- ``n_end - 32 * c_a`` lay between 13 and 65 in every lane, and no word within the
  pattern was reversed. Four more runs of the last condition placed one lane at -11
  and one at -18, and left one lane with no anchor, in 16,000 lanes.
- Every lane decided its template phase and was accepted, at K = 1 and K = 4. The
  smallest share on the preamble was 0.634.

The reversal test fails only lanes with a large dc. At threshold 400 it failed 2 of
4,000 lanes with dc up to 12 LSB and none in the other conditions. At threshold 1000
it failed 2 other lanes of that condition that have a recurring hit at 1000. Every
such lane restarts, and none reports another candidate.

Two results stand against the design:

- Noise alone passes both tests now and then. 0.05 to 0.15% of noise probes passed
  the acceptance, with a largest share of 0.644, and 0 to 7 probes of each kind in
  25,000 also passed the reversal at threshold 400. At threshold 1000, 2 probes in
  about 600,000 passed both.
- A quiet gap before the burst loses bursts at threshold 400. With 64 words of quiet
  noise ahead of the burst, 28 to 51% of lanes first detected on the gap alone. In
  the conditions with noise the anchor then fell before the inverted period in 9 to
  43% of lanes, and none of those lanes reported n_end. Nearly all reported nothing,
  and 2 to 33 lanes in 4,000 reported an index 315 to 1,288 samples before n_end. 30
  to 85% of bursts failed in those conditions. At threshold 1000, and without noise
  at either threshold, the gap cost at most 2 lanes in 4,000. The bench opens the
  search 4 words before the preamble, and with that gap 6 lanes in 4,000 failed in
  the condition with dc up to 12 LSB, all with dc of 8 to 12 LSB. 2 of them fail
  without a gap as well.

Method
------

``model/detection_ls.py`` builds the bursts with the stimulus functions of
``model/detection_limit.py``. These are 28 symbols a period sampled 45 times,
templates from the steady pattern's signs, polarization rotation 0 to 89 and carrier
phase 0 to 359 whole degrees, and A = 40 LSB, followed by rounding and clipping to 8
bits. Each burst has six leading periods, the inverted period and ten normal periods
after it. The model adds a lane gain drawn from 0.8 to 1.2, a lane dc drawn
uniformly within the given bound, Gaussian noise, and an offset of 0 to 31 samples
of the burst within its word, drawn for each lane. The corrections are at their
defaults (dc 0, gain 1.0), so the corrected signs equal the raw signs. Each burst
draws from a generator seeded with the seed and the burst number, so runs at K = 1
and K = 4 see the same bursts.

For each lane, with n_end the last sample of the inverted period, the script takes
the steps below.

- The anchor word comes from the reversed-word test, with both of its conditions and
  B_c summed over the magnitudes one period before. c_det is the word of
  ``n_end - 45`` (late detection) and, separately, of ``n_end - 180`` (early
  detection, the earliest that three recurring periods allow). Reversed words that
  lie wholly in the pattern are counted.
- The probe P is folded from word ``c_a + 10`` in its own units. mu, E, the scale s,
  b_j with ``mu * m_j`` taken out, beta, a, the score of each rotation and the
  acceptance follow the specification's integer formulas, with floor division on
  negatives. MINV is ``round(2^32 * inverse(G))`` at the run's K, with halves away
  from zero, and a pattern is refused when an entry does not fit 24 bits, as the
  bench's configuration does. u is the smallest value that puts every
  ``floor(MINV(i, j) / 2^u)`` in -32 to 30, and the weights are rounded to nearest.
  The template phase of the probe is ``(m - n_end - 1) mod 45``, and the share is
  ``K * score(r*) * 2^(u + 2 s - 18) / E``, which must exceed 1/2.
- The reversal test forms S at the three candidates of the decided rotation, with R
  formed from the sample signs as the correlator forms C_j. It takes the candidate
  with the smallest S, the first on a tie, when ``S <= -floor(threshold / 2)``, for
  thresholds 400 and 1000. Because a lane whose metric never reaches the threshold
  does not detect at all, the script also counts the lanes in which no phase hits in
  three successive leading periods.
- Each noise probe is a stretch of noise over words ``c_a - 4`` to ``c_a + 12``. The
  probe from word ``c_a + 10`` is scored and tested for acceptance with the burst's
  templates and weights, and S is formed at the three candidates of its decided
  rotation from the same stretch. A probe passes when it is accepted and its smallest
  S reaches the limit. There are 25 probes a burst of each kind (Gaussian with sigma
  4 LSB, Gaussian with sigma 20 LSB, uniform within ±20 LSB).

The quiet gap is a case of its own. For each lane the script builds the same burst
again, with the lane's gain, dc, mix and offset, behind ``--gap`` words (64 by
default) of the lane's dc and the condition's Gaussian noise with no signal. The
burst here is the whole preamble of K = 1 (six leading periods, the inverted period
and 92 periods after it) and ends there. Its noise comes from a generator of its own,
so the other cases draw the same samples as without it. The search opens with word 0
as the first word taken. A phase counter counts hits from the third word taken, the
first word in which a counter reaches 3 detects at its largest metric, the anchor is
the first reversed word after c_det, and the probe and the reversal test follow as
above. A lane that is not accepted or finds no candidate restarts with word
``c_a + 75`` as its first word taken, which is the word that leaves the correction in
cycle 78. The lane reports its first n_rev. A lane that has none by the end of the
preamble reports nothing. A first detection counts as on the gap when its window ends
before the burst's first sample, so that all three recurring windows hold noise
alone, and an anchor counts as before the inverted period when its word ends before
the period's first sample.

The script also prints the share that an exact least-squares fit explains, for
comparison, and the largest magnitudes of beta, a, score and E. Each run takes 30 to
60 seconds on one core (OMP_NUM_THREADS=1)::

    for k in 1 4; do
      python3 model/detection_ls.py --bursts 1000 --noise 2 --seed 1 --window $k
      python3 model/detection_ls.py --bursts 1000 --noise 3 --dc 6 --seed 2 --window $k
      python3 model/detection_ls.py --bursts 1000 --noise 0 --seed 3 --window $k
      python3 model/detection_ls.py --bursts 1000 --noise 4 --dc 12 --seed 4 --window $k
    done
    for seed in 5 6 7 8; do
      python3 model/detection_ls.py --bursts 1000 --noise 4 --dc 12 --seed $seed --window 4
    done
    python3 model/detection_ls.py --bursts 1000 --noise 2 --seed 1 --gap 4
    python3 model/detection_ls.py --bursts 1000 --noise 3 --dc 6 --seed 2 --gap 4
    python3 model/detection_ls.py --bursts 1000 --noise 0 --seed 3 --gap 4
    python3 model/detection_ls.py --bursts 1000 --noise 4 --dc 12 --seed 4 --gap 4

Results
-------

The table gives the K = 1 runs and late detection. Early detection gave the same
counts. The anchors of the two detections differ in 1,400 to 1,501 lanes of each run,
because after an early detection the word that straddles the start of the inverted
period is often reversed.

=====================================  =============  =============  =============  =============
figure                                 noise 2 LSB    noise 3 LSB,   noiseless      noise 4 LSB,
                                                      dc 6 LSB                      dc 12 LSB
=====================================  =============  =============  =============  =============
lanes                                  4,000          4,000          3,996          4,000
n_end - 32 c_a, late detection         13 to 44       13 to 44       13 to 44       13 to 44
n_end - 32 c_a, early detection        19 to 63       19 to 63       18 to 61       13 to 62
reversed words in the pattern          0              0              0              0
rotation not the template phase        0              0              0              0
lanes not accepted                     0              0              0              0
smallest score ratio                   1.340          1.225          1.134          1.221
smallest preamble share                0.688          0.661          0.678          0.634
smallest exact preamble share          0.704          0.721          0.709          0.698
largest S(n_end)                       -872           -536           -664           -44
1st percentile of -S(n_end) / metric   1.638          1.408          1.600          1.094
threshold 400, no recurring hit        0              0              0              0
threshold 400, n_rev not n_end         0              0              0              2
threshold 1000, no recurring hit       388            469            281            619
threshold 1000, n_rev not n_end        0              0              0              7
threshold 1000, of these with a hit    0              0              0              2
=====================================  =============  =============  =============  =============

Every lane counted under n_rev found no candidate within the limit and restarts. The
score ratio is the template phase's score over the best score at a rotation 2 or more
away. The metric is the largest that recurs in three leading periods, and a lane at
or above 1/2 on that ratio has S(n_end) within the limit whenever it detects. With
K = 1 the window started 929 to 979 samples after n_end, and with K = 4 it started
257 to 307.

The noise probes numbered 25,000 of each kind in each condition (24,975 in the
noiseless one). Each entry gives the largest share, then the probes above 1/2, the
probes with ``S <= -200`` and the probes that passed both:

==================  ====================  ====================  ====================  ====================
noise kind          noise 2 LSB           noise 3 LSB,          noiseless             noise 4 LSB,
                                          dc 6 LSB                                    dc 12 LSB
==================  ====================  ====================  ====================  ====================
Gaussian, 4 LSB     0.629, 23, 3,555, 4   0.622, 29, 3,553, 7   0.594, 22, 3,687, 4   0.613, 30, 3,638, 3
Gaussian, 20 LSB    0.558, 16, 3,743, 2   0.591, 24, 3,676, 4   0.608, 16, 3,834, 4   0.631, 14, 3,798, 3
uniform, ±20 LSB    0.590, 19, 3,711, 5   0.544, 12, 3,803, 3   0.573, 28, 3,757, 3   0.608, 18, 3,833, 1
==================  ====================  ====================  ====================  ====================

97 to 159 probes of each kind reached ``S <= -500``, and none of them was accepted.
The exact least-squares share on noise reached 0.611 at most.

The four more runs of noise 4 LSB with dc up to 12 LSB (K = 4) gave these figures:

=====================================  =============  =============  =============  =============
figure                                 seed 5         seed 6         seed 7         seed 8
=====================================  =============  =============  =============  =============
n_end - 32 c_a, late detection         -11 to 44      13 to 44       -18 to 44      13 to 44
no anchor, late detection              1              0              0              0
n_end - 32 c_a, early detection        15 to 65       13 to 62       15 to 61       16 to 62
window start after n_end               255 to 331     258 to 307     259 to 338     258 to 307
smallest preamble share                0.658          0.646          0.644          0.667
threshold 400, n_rev not n_end         1              0              1              1
threshold 1000, n_rev not n_end        6              1              6              4
threshold 1000, of these with a hit    3              0              2              1
largest noise share                    0.640          0.608          0.630          0.644
noise probes passing both at 400       8              12             6              14
noise probes passing both at 1000      0              1              0              1
=====================================  =============  =============  =============  =============

Every lane in these runs decided its template phase and was accepted, and no word
within the pattern was reversed. At threshold 400 the lanes at -11 and -18 reached
the limit at n_end, which is their first candidate.

The K = 4 runs of the four conditions gave the same figures as the K = 1 runs, apart
from the window start, one noise probe of the first condition, and one burst of the
noiseless condition. At K = 1 its pattern was refused because an entry of MINV did
not fit 24 bits, which K = 4 accepts. The weights at K = 4 equalled those at K = 1 in
all but 3 of the 4,000 patterns (one of them the refused one), and u was 17 or 18 at
K = 1 and 15 to 17 at K = 4. The largest magnitudes over all runs were 121 for beta,
328 for a, 37,866 for the score and 513,908 for E.

The quiet gap of 64 words gave these figures at threshold 400 (K = 1). The K = 4 runs
gave the same, apart from the burst refused at K = 1:

=====================================  =============  =============  =============  =============
figure                                 noise 2 LSB    noise 3 LSB,   noiseless      noise 4 LSB,
                                                      dc 6 LSB                      dc 12 LSB
=====================================  =============  =============  =============  =============
reversed words of noise alone          14.6%          3.4%           0              2.2%
reversed burst words against the gap   0 of 5,619     0 of 5,616     0 of 5,635     6 of 5,646
first detection on the gap             1,874          2,038          1,136          1,746
anchor before the inverted period      1,706          541            0              346
of these wholly in the gap             1,705          525            0              333
lanes reporting n_end                  2,294          3,459          3,996          3,653
lanes reporting another index          33             11             0              2
lanes reporting nothing                1,673          530            0              345
failed bursts                          854            414            0              297
=====================================  =============  =============  =============  =============

A burst word against the gap is a word that starts within the burst's first 45
samples, so that its samples one period before are quiet. In these conditions every
lane whose first anchor lay before the inverted period failed, and of the other
lanes only 1 failed, a lane that fails the reversal test without a gap as well. The
lanes reporting nothing had all restarted, detected again on the later periods and
found no anchor in the rest of the preamble. The other indices lay 315 to 720
samples before n_end, a whole number of periods, except for one lane at 1,288.

The runs of seeds 5 to 8 gave 349 to 385 lanes anchored wholly in the gap, 2 to 7
reversed burst words against the gap, 365 to 397 failed lanes, 7 to 10 of them
reporting another index (one of them 893 samples before n_end), and 319 to 322 failed
bursts. At threshold 1000, 0 to 64
lanes of each run first detected on the gap. Their anchors lay in the inverted
period, except for 2 lanes each in seeds 5 and 6, which anchored at the burst's start
and reported nothing. Otherwise the lanes that reported nothing at 1000 were lanes
without a recurring hit in the leading periods, which miss the burst with or without
a gap.

With a gap of 4 words, 1 to 112 lanes of each condition first detected on the gap at
threshold 400, and all of them reported n_end. No anchor fell in the gap. In the
condition with dc up to 12 LSB, 4 lanes anchored at the burst's start and 6 lanes
failed in all. At threshold 1000 no anchor fell before the inverted period.

Some lines of the fourth condition, of the quiet gap and of seed 7::

    detection_ls: failed late  burst 240 lane 2: alpha 52 theta 352 gain 0.928 dc +10.81 offset 19, n_end - 32*c_a 13, rotation 36 (template 36), share 0.771 (exact 0.804), recurring metric 780, signs turned in the inverted period 22 of 45, n_rev - n_end none at 400, none at 1000, S at the candidates [708, -44, 664]
    detection_ls: -S(n_end) over the largest recurring metric 0.056 to 3.593, 1st percentile 1.094, median 1.967
    detection_ls: noise gauss 20   probes 25000, largest share 0.631, above 1/2 14, largest exact share 0.611, S <= -200 3798, both 3, S <= -500 97, both 0
    detection_ls: gap 64 words, threshold  400: first detection with a window in the gap 2967, ending in the gap 1874, n_end - 32*c_a after it 21 to 2196; first anchor before the inverted period 1706 (in the gap 1705); lanes that restarted 1673
    detection_ls: gap failed threshold 400 burst 49 lane 3: dc +0.00, offset 31, report at n_end -450, attempts relative to the burst start: (n_det -302, n_end - 32*c_a 473)
    detection_ls: gap failed threshold 400 burst 331 lane 0: dc +10.64, offset 4, report at n_end -315, attempts relative to the burst start: (n_det -1898, n_end - 32*c_a 318)
    detection_ls: gap reversed burst word burst 275 lane 0: dc +11.00, word 65 starts at burst sample 15, A 457 U 251 B 380
    detection_ls: gap failed threshold 400 burst 275 lane 0: dc +11.00, offset 17, no anchor, attempts relative to the burst start: (n_det +13, n_end - 32*c_a 299), (n_det +2588, n_end - 32*c_a none)
    detection_ls: late  detection  n_end - 32*c_a -18 to 44, outside 13 to 65 1, no anchor 0

Causes
------

S at the end of the inverted period is about twice minus the metric only where the
inverted window turns the signs of its neighbours. Every lane that failed the
reversal test while it has a recurring hit had a dc of 7.0 to 11.6 LSB, and its
inverted period turned only 13 to 29 of its 45 signs. Many of such a lane's samples
lie closer to zero than its dc, so they keep their sign in the inverted period. S at
n_end was then -44 to -192 in the lanes that failed at 400 and -268 to -496 in those
that failed at 1000. The candidates a period either side stay above the limit, so
these lanes restart and report nothing.

On noise the share is the best of 45 rotations of a four-template fit to 45 values,
which reached 0.611 in exact arithmetic and 0.644 with the rounded weights and the
floors. The preamble's smallest share of 0.634 lies inside that range, so the
acceptance keeps every preamble lane but passes about 1 noise probe in 1,000. The
reversal limit passes about 1 noise probe in 7 at threshold 400 and 1 in 200 at
threshold 1000, and the two tests together pass about 1 in 7,000 at 400.

Over quiet noise without dc about half of the samples change sign against the noise
one period before, and the magnitudes one period before are of the same size, so both
anchor conditions pass in 14.6% of the words. A lane that detects on such noise
therefore anchors in the noise within a few words. Its restart comes 75 words after
the anchor, which with a gap shorter than about 75 words lies past the inverted
period, so the lane detects the later periods and finds no anchor. Where the anchor
lay 347 to 704 samples before n_end, the probe lay wholly or partly on the burst and
was accepted at the burst's own phase. The candidates then lie a whole number of
periods before n_end, in the noise, where S reaches the limit in about 1 probe in 7.
The two lanes that anchored further back were accepted on a probe of noise.

A dc keeps most quiet samples on one side of zero, which lowers the share of reversed
noise words to 2 to 3%. Without noise and dc every quiet sample is 0, so the metric
of every window is the sum of ``m_j^2`` and a lane detects on the gap whenever that
reaches the threshold. No quiet word is reversed then, and the lane anchors in the
inverted period.

The second anchor condition kept every burst word against the gap from passing in
the conditions with dc up to 6 LSB. The words that passed all lay in lanes with dc of
8.2 to 11.8 LSB. Their quiet samples carry about ``|dc|`` each, so the condition
passes whenever the burst's word averages less than twice that, as in burst 275 lane
0 of the fourth condition (A 457, U 251, B 380). A lane anchored there, or on a word
that straddles the burst's start, either restarts past the inverted period or reports
the last quiet sample, n_end - 315, where S compares the burst's first window with
the last quiet one. The straddling words that gave this report held 29 or 30 quiet
samples, or 4 to 14 in lanes with dc of 9.7 to 11.7 LSB.

What failed or went unchecked
-----------------------------

- A search that opens on quiet noise at threshold 400 loses the burst in every lane
  whose anchor falls before the inverted period, which with a gap of 64 words was
  9 to 43% of lanes in the conditions with noise. 2 to 33 lanes in 4,000 reported an
  index before the burst instead of restarting, which gives a wrong skew that nothing
  flags.
- With dc of 8 LSB or more the second anchor condition lets some of the burst's first
  words through, 6 of 5,646 such words with dc up to 12 LSB. It cost 4 lanes in 4,000
  with the bench's gap of 4 words.
- The reversal test fails lanes with dc of 7 to 12 LSB, 0 to 2 lanes in 4,000 at
  threshold 400 and 0 to 3 others at 1000.
- Noise alone passes the acceptance in about 1 probe in 1,000 and both tests in about
  1 in 7,000 at threshold 400.
- The window of K = 2 to 4 started 331 and 338 samples after n_end in the two lanes
  that anchored after n_end, outside the 255 to 307 that the specification gives.
- The RTL, the bench's random sequence and the pipeline timing were not evaluated.
  The restart word follows the specification's cycle table. Lane skew, quadrature
  error and the corrections of seeded bursts are not modelled, nor are the
  accumulators.
- Only K = 1 and K = 4 were evaluated. At K = 3 MINV is not a power-of-two multiple
  of that at K = 1, so its rounded weights can differ more, and they were not
  checked.
- The noise is Gaussian. The bench's source sums four uniform draws, which end at
  3.46 sigma, so the model's tails are the harsher.
- The quiet gap was run at 4 and 64 words only. Its burst ends with the preamble of
  K = 1, so a lane that finds no anchor there was not followed into the payload, and
  the search deadline was not applied.
- Outside the quiet gap, detection was placed at two words only, and it was modelled
  only as a count of recurring hits in the leading periods.
- The templates come from random patterns, so sets with two nearly equal templates,
  whose weights lose precision, were not drawn.
