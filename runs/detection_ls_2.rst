Lane search with anchors after the detection (detection_ls_2)
=============================================================

The run asked whether the lane search of 97d9a71 finds the end of the inverted period
in every lane whose search opens on quiet noise, as in the quiet part of the bench's
detection run. In that search the lane detects once. Every later reversed word starts
a new attempt and ends the one in progress, except the three words after the latest
anchor. A new anchor no longer ends an attempt that would report once its word lies
past ``c_a + 69``. ``model/detection_ls.py`` (0ae2e26) now follows this search in
place of the restart 75 words after a failed anchor. It evaluates the stimulus
definition and the specification's integer arithmetic, not the RTL.

The new search reported n_end in every lane of the quiet condition at threshold 400.
That is 15,992 lanes over seeds 9 to 12, with 8 to 64 words of idle noise within
±20 LSB ahead of each burst. No lane reported another index, and no burst failed.
About 22% of lanes first detected on the idle noise and 18% first anchored before the
inverted period. Those lanes took up to 11 attempts, 1.5 on average. 136 to 156
attempts a run would have reported an index 315 to 720 samples before n_end, as the
old search did. A later anchor ended each of them 4 to 20 words after its own, well
inside the 69 words allowed. No word within the pattern after the real anchor's guard
was reversed, so nothing ended an attempt on the inverted period.

The 64-word quiet gap of detection_ls_1 now costs nothing at threshold 400. With the
old search 854, 414, 0 and 297 bursts of the four conditions failed there. Now 0, 0, 0
and 1 fail, and the one is a lane with dc of 11 LSB that fails the reversal test
without a gap as well. The failures at threshold 1000 are lanes with no recurring hit
in the leading periods, which miss the burst with or without a gap. 2 lanes of the
fourth condition also fail the reversal test, with dc of 6.9 and 8.3 LSB. The rotation cases and the noise
probes of the four conditions gave the figures of detection_ls_1 unchanged.

Method
------

The stimulus, the probe, the acceptance and the reversal test are those of
detection_ls_1. Only the gap case's search is new. The hit counters run from the
third word of the search, which opens with word 0. The first word in which a counter
reaches 3 detects, and the detection is never repeated. After the detection word,
each reversed word c starts an attempt unless ``c <= c_a + 3`` for the latest anchor
c_a. It ends the attempt in progress unless that one would report and
``c > c_a + 69``. An attempt reports when its probe is accepted and a candidate
reaches the limit. The lane's report is that of the last attempt, and a lane whose
last attempt has no report reports nothing. The script checked this search word by
word against a transliteration of ``lane_search`` in ``tb/bacq_model_pkg.sv``
(take_word, may_anchor, test_anchor, decide). Over 2,160 searches at seeds 11 to 13,
with idle noise of ±20 and ±40 LSB and thresholds 250, 400 and 1000, the two agreed on
report, detection and number of attempts. This included 199 reporting attempts that a
later anchor ended.

``--gap LOW-HIGH`` draws each burst's gap uniformly in words. ``--idle N`` fills the
gap with integers drawn uniformly from -N to +N, without dc or gain, as the bench's
``idle_noise``. Both draws come from the gap case's own generator, and a fixed gap
draws nothing, so the other cases and the fixed gaps keep the samples of
detection_ls_1. The quiet condition is the rotation condition (noise 2 LSB, no dc,
gain 0.8 to 1.2, rotation 0 to 89 and carrier phase 0 to 359 degrees, A = 40 LSB)
with ``--gap 8-64 --idle 20``, at K = 1. The burst is the whole K = 1 preamble with 92
periods after the inverted one, so the words to ``c_a + 69`` of every reporting
attempt lie in the burst.

For each lane the script counts the attempts and which of them would have reported
before a later anchor ended them. It also counts the reversed words from ``c_a + 4``
to ``c_a + 69`` after the real anchor, the first attempt whose word reaches the
inverted period. In the rotation cases it counts them after the anchor up to the end
of the periods built, which is ``c_a + 12`` to ``c_a + 15``.

The 20 runs took 173 s in all, 4 at a time with OMP_NUM_THREADS=1, and 28 to 40 s
each::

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
    for seed in 9 10 11 12; do
      python3 model/detection_ls.py --bursts 1000 --noise 2 --seed $seed --gap 8-64 --idle 20
    done

Results
-------

The quiet condition at threshold 400. A detection on the idle noise is one whose
three windows end before the burst's first sample:

=======================================  ==========  ==========  ==========  ==========
figure                                   seed 9      seed 10     seed 11     seed 12
=======================================  ==========  ==========  ==========  ==========
lanes                                    4,000       4,000       3,996       3,996
mean gap in words                        35.6        36.8        35.1        36.2
reversed words of idle noise             16.7%       16.8%       16.6%       16.6%
reversed burst words against the gap     37          50          39          37
first detection with a window in gap     2,462       2,509       2,549       2,435
first detection on the idle noise        842         901         871         897
first anchor before the inverted period  699         748         722         757
attempts a lane, mean and max            1.53, 10    1.54, 11    1.52, 10    1.54, 10
lanes reporting n_end                    4,000       4,000       3,996       3,996
lanes reporting another index            0           0           0           0
lanes reporting nothing                  0           0           0           0
failed bursts                            0           0           0           0
n_end - 32 c_a of the reporting attempt  19 to 63    19 to 64    19 to 63    20 to 62
attempts ended that would have reported  142         156         136         146
of these ended by the real anchor        89          100         98          94
reversed words after the real guard      0           0           0           0
=======================================  ==========  ==========  ==========  ==========

Every lane with more than one attempt had its first anchor before the inverted
period, with up to 9 or 10 attempts there. The attempts that would have reported lay
315 to 720 samples before n_end, a whole number of periods, and none of them at n_end.
The anchor that ended each came 4 to 20 words after its own. It was the real anchor or
a later one in 381 of the 580 attempts, and an anchor before the inverted period in
the others.

At threshold 1000, 16 to 22 lanes a run had a window in the gap, and none detected on
the idle noise alone or anchored before the inverted period. 3,623, 3,631, 3,638 and
3,661 lanes reported n_end and none reported another index. 377, 369, 358 and 335
lanes reported nothing. Of these, 207 to 235 a run never detected, and 128 to 148
detected only after the inverted period and found no anchor. 317, 305, 300 and 285
bursts failed. The rotation case of the same runs counted 351 to 381 lanes without a
recurring hit in the leading periods. Spans ran from -27 to 63, where a negative
span is an anchor in the period after the inverted one.

The 64-word gap of detection_ls_1 at threshold 400 (K = 1, the condition's noise and
dc in the gap). The K = 4 runs gave the same, apart from the burst refused at K = 1:

=======================================  ==========  ==========  ==========  ==========
figure                                   noise 2     noise 3,    noiseless   noise 4,
                                         LSB         dc 6 LSB                dc 12 LSB
=======================================  ==========  ==========  ==========  ==========
first detection on the gap               1,874       2,038       1,136       1,746
first anchor before the inverted period  1,706       541         0           346
attempts a lane, mean and max            2.59, 10    1.39, 10    1.00, 1     1.24, 10
lanes reporting n_end                    4,000       4,000       3,996       3,999
lanes reporting another index            0           0           0           0
lanes reporting nothing                  0           0           0           1
failed bursts                            0           0           0           1
failed bursts, old search                854         414         0           297
n_end - 32 c_a of the reporting attempt  19 to 63    19 to 63    18 to 61    13 to 65
attempts ended that would have reported  220         40          0           21
=======================================  ==========  ==========  ==========  ==========

The ended attempts that would have reported lay 315 to 1,288 samples before n_end.
The anchor that ended them came 4 to 21 words after their own. At threshold 1000 the
four conditions had 379, 452, 277 and 591 lanes reporting nothing and 324, 366, 239
and 456 failed bursts. No lane reported another index. Apart from 2 lanes of the
fourth condition, which failed the reversal test with dc of 6.9 and 8.3 LSB, these
lanes never detected or detected only after the inverted period.

Seeds 5 to 8 (K = 4, dc up to 12 LSB) gave 1.25 to 1.28 attempts a lane at 400, with
at most 11. 3,996 to 4,000 lanes reported n_end and none reported another index. The
old search failed 319 to 322 bursts in these runs. Now seeds 5, 6 and 8 failed none,
and seed 7 failed 4 bursts. 3 of its lanes detected only 950 to 2,204 samples after
the burst's start, having no recurring hit in the leading periods at dc of 6.5 to 11.8
LSB. The fourth, burst 930 lane 3 with dc of -7.0 LSB, failed the reversal test, as
it does without a gap. Spans ran from -15 to 64. At threshold 1000 there were 0 to 2
reversal failures a run with dc of 8 to 11 LSB, and the rest were lanes without a
detection in time. The 2 lanes each of seeds 5 and 6 that anchored at the burst's
start now report n_end.

With the gap of 4 words, every lane reported n_end at 400 except 2 of the fourth
condition. These were burst 240 and 394 lane 2, with dc of 10.8 and 11.3 LSB, which
fail the reversal test without a gap too. The 4 lanes that anchored at the burst's
start took a second attempt and reported n_end.

The rotation cases reproduced the figures of detection_ls_1 in every run, and no lane
had a reversed word from ``c_a + 4`` to the end of its periods. The noise probes of the
four conditions and of seeds 5 to 8 also gave the same figures. Those of the quiet
runs follow. Each entry gives the largest share, then the probes above 1/2, the probes
with ``S <= -200``, those that passed both at 400, the probes with ``S <= -500`` and
those that passed both at 1000. There were 25,000 probes of each kind in seeds 9 and
10 and 24,975 in seeds 11 and 12:

================  ===========================  ===========================  ===========================  ===========================
noise kind        seed 9                       seed 10                      seed 11                      seed 12
================  ===========================  ===========================  ===========================  ===========================
Gaussian, 4 LSB   0.692, 39, 3,562, 6, 108, 0  0.578, 21, 3,543, 1, 107, 0  0.591, 32, 3,512, 7, 116, 0  0.637, 24, 3,559, 4, 140, 0
Gaussian, 20 LSB  0.570, 19, 3,738, 3, 106, 0  0.562, 16, 3,796, 2, 127, 1  0.571, 12, 3,710, 1, 120, 0  0.596, 18, 3,749, 3, 131, 0
uniform, ±20 LSB  0.575, 20, 3,821, 2, 121, 0  0.575, 19, 3,777, 3, 119, 0  0.561, 25, 3,669, 5, 118, 0  0.556, 15, 3,856, 1, 121, 0
================  ===========================  ===========================  ===========================  ===========================

The exact least-squares share on noise reached 0.611. The smallest share on the
preamble in these runs was 0.667.

What failed or went unchecked
-----------------------------

- Noise alone still passes both tests. 38 of 299,850 probes of the quiet runs passed
  at 400, about 1 in 7,900, and 1 passed at 1000 (seed 10, Gaussian 20 LSB). In seeds
  6 and 8 one uniform probe each passed at 1000, as in detection_ls_1. A Gaussian
  probe of 4 LSB in seed 9 reached a share of 0.692. That is above every share on
  noise in detection_ls_1 (0.644) and above the smallest preamble share there (0.634).
- The new search reported no wrong index in any run. Its safety against a noise
  attempt that would report rests on a later anchor coming within 69 words. With idle
  noise about 17% of words are reversed, and the ending anchors came 4 to 21 words
  later. With dc only 2.2 to 3.4% of quiet words are reversed, and gaps longer than
  those run were not tried.
- Owed bursts still fail on the reversal test with dc of 7 to 11 LSB: 1 lane at 400 in
  the fourth condition's gap runs (burst 394 lane 2) and burst 930 lane 3 in seed 7,
  and 0 to 2 lanes a run at 1000. None of these failures comes from the new search.
- The bench's timing was not modelled. The bench opens the search 4 words before the
  preamble reaches its latest lane and adds 8 to 64 words. It draws one offset of 0
  to 31 samples a burst and lane skews of 0 to 30 samples. The model places each
  lane's burst 8 to 64 words after the opening at an offset of 0 to 31 drawn for each
  lane. The search deadline was not applied. In the quiet runs every reporting anchor
  lay before n_end at 400, and at 1000 some lay up to 27 samples after it.
- The burst ends with the K = 1 preamble, so the payload after it was not modelled.
  In the rotation cases, the words after the guard were checked only to ``c_a + 12``
  to ``c_a + 15``. In the quiet and gap cases they were checked to ``c_a + 69``.
- The RTL was not evaluated. The search was checked only against a transliteration of
  the reference model's ``lane_search``, which lives outside the repository.
- The specification's section Timing and restart still describes the restart that
  this search replaced.
