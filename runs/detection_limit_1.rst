Preamble phase decisions from sample signs (detection_limit_1)
==============================================================

The reversal index sets a lane's skew and the template phase of its window, so it
must fall on the last sample of the inverted period. It follows from the template
phase that the lane locks to: at every phase, the window whose samples are negated
against the window one period before lies within one period after the inverted one,
so the check at a wrong phase confirms that phase's own position. A repair therefore
needs a phase decision that is right on every lane. This run asked whether any
decision that reads only sample signs and the ±1 templates can be, on the stimulus of
the bench's ``rotation``, ``noise`` and ``rotation_dc`` runs.

Method
------

``model/detection_limit.py`` builds the bench's rotated bursts from their definition
(28 symbols a period sampled 45 times, the bench's sampling phase and linear
interpolation between symbols, templates from the steady pattern's signs, the
polarization and carrier rotation at whole degrees, A = 40 LSB, rounding to 8 bits,
six leading periods, the inverted period, then normal periods). It does not
reproduce the bench's random sequence or the RTL's pipeline, and it judges each
lane on its own::

    python3 model/detection_limit.py --bursts 1000 --noise 2 --seed 1
    python3 model/detection_limit.py --bursts 1000 --noise 3 --dc 6 --seed 2
    python3 model/detection_limit.py --bursts 1000 --noise 0 --seed 3

It counts, for each lane:

- *late boundary*: the first sample of the inverted period keeps the sign that it has
  in the periods before (noiseless). That sample lies 0.62 symbol into the period, so
  it carries 38% of the symbol before. Where the lane's mix of that symbol outweighs
  its mix of the first one, the sign stream is the same as that of a burst whose
  inverted period starts and ends one sample later: the period-to-period sign changes
  cover the 90 samples from the second sample of the inverted period instead of from
  the first. Only the template phase can then tell the two positions apart.
- *steady inverted*: in a noiseless steady period, some other phase has a sign metric
  at or above the template phase's.
- three phase decisions, each judged by whether it picks the template phase: the
  largest metric summed over the last four leading periods at each phase (*leading
  max*); the end of the longest run of period-to-period sign changes over 90
  samples, then the largest summed metric within 3 samples of the position that it
  gives (*run and metric*); and, for comparison only, the 8-bit samples correlated
  with the templates at the 7 phases within 3 samples of the template phase, over
  the last two leading periods (*raw refine*), which the sign-only bound rules out.

Results
-------

==================  ==================  ==================  ==================
figure              noise 2 LSB         noise 3 LSB,        noiseless
                                        dc up to 6 LSB
==================  ==================  ==================  ==================
lanes               4,000               4,000               4,000
late boundary       1,118 (28.0%)       not counted         not counted
steady inverted     138 (3.45%)         129 (3.23%)         144 (3.60%)
leading max         106 lanes (2.65%),  119 lanes (2.98%),  139 lanes (3.48%),
                    98 bursts (9.8%)    113 bursts (11.3%)  129 bursts (12.9%)
run and metric      59 lanes (1.48%),   74 lanes (1.85%),   60 lanes (1.50%),
                    54 bursts (5.4%)    68 bursts (6.8%)    55 bursts (5.5%)
raw refine          2 lanes (0.05%),    3 lanes (0.07%),    2 lanes (0.05%),
                    2 bursts (0.2%)     3 bursts (0.3%)     2 bursts (0.2%)
==================  ==================  ==================  ==================

(The late-boundary count comes from the noiseless samples of the first condition; the
script prints it for every condition, and it does not depend on the noise.) The
errors of *run and metric* are mostly one sample either way (46 of 59 lanes in the
first condition, 49 of 74 in the second), where the sign stream leaves the choice to
the metric of two adjacent phases.

Conclusion
----------

In about 3.5% of lanes the sign metric is largest at a phase other than the template
phase even without noise, so averaging over periods cannot help there, and in 28% of
lanes the signs alone leave the inverted period's position to that metric. The best
sign-only decision found misses about 1.5 to 1.9% of lanes, 5 to 7% of bursts: a
12-burst ``rotation`` run would fail about half the time and a 30-burst
``rotation_dc`` run most of the time. No threshold changes this, because the failing
lanes' template phases are detected, and at the wrong phase the reversal looks the
same as at the right one. A decision that also reads the 8-bit samples at a few phases
around the detected one left 2 or 3 of 4,000 lanes, so even that does not meet the
expectation of every lane. The RTL is unchanged, and the three runs fail on it as
before (the sign-off bench runs them in ``detection``).

What failed or went unchecked
-----------------------------

- The evaluation is of the stimulus definition, not of the RTL or the bench's own
  random sequence, and it ignores lane gain and the dc and gain corrections.
- No decision over more than the leading periods was tried, because the window starts
  eight periods after the reversal and leaves no time for the later periods.
- A trial that kept only the template taps nearest the symbol centres (27 of 45) gave
  about the same count of phase errors (32 against 34 of 1,200 lanes, noise 3 LSB and
  dc up to 6 LSB), and 18 taps gave more (140). Its script is not committed.
