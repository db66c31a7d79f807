Detection after a quiet time before the burst (detection_rtl_2)
===============================================================

The detection run gained a quiet part: the rotation part's 12 bursts (A = 40 LSB,
random rotation and carrier phase, threshold 400, K = 1) each sent 8 to 64 words
later, with idle noise drawn uniformly from -20 to +20 LSB on every lane until the
preamble, and the search of the integration guide's rule with 4 cycles to spare. A
burst is owed its reversals by the run's rule. The part was run in the simulator,
alone, at seeds 1 to 12, on the RTL of ``57da62a`` (with the bench's quiet part
and owed rule only, as committed in ``3cd6af6``) and on the RTL of ``9865d41``.

Before the change, a lane that detected on the idle noise anchored there, was blind
for about 70 words, and could report from its noise candidates::

    quiet: burst 7 lane 3 (theta 26 phi 203) reversed -405 samples from the end of its inverted period
    quiet: burst 0 (ONU 90, theta 36 phi 7) was owed and not refined

=====  ======  ========================  ===================  ==================
seed   owed    bad bursts, before        worst early report   bad bursts, after
=====  ======  ========================  ===================  ==================
1      12      9 (8 missed)              405 samples          0
2      12      8 (8 missed)                                   0
3      12      11 (10 missed)            630 samples          0
4      12      4 (2 missed)              495 samples          0
5      12      6 (6 missed)                                   0
6      12      6 (6 missed)                                   0
7      12      3 (3 missed)                                   0
8      12      5 (4 missed)              405 samples          0
9      12      10 (9 missed)             450 samples          0
10     12      4 (4 missed)                                   0
11     12      11 (9 missed)             585 samples          0
12     12      9 (9 missed)                                   0
=====  ======  ========================  ===================  ==================

After the change every owed burst of every seed was refined with each lane at the
end of its inverted period. Lanes took up to 11 attempts on the idle noise before
the burst's own anchor ended the last of them.

The quiet_long part sends the same bursts with 36 leading periods, the most that
the guide allows. It passed at seeds 1 to 6. With 60 leading periods (a scratch
copy of the bench) it failed at seeds 1 to 3, with 1 to 3 of 12 bursts reported
about 2,800 samples early (design review, Q1). The edges part, whose 50 noiseless
bursts each put one lane at an edge of the phase decision, ended every burst as it
was built at seeds 1 to 6 (at commit ``7532214``). The whole detection run, with the
edges part, passed at seeds 1 to 4, and every other bench run passed. The
sign-off runs of both levels take the detection run at seed 1.
