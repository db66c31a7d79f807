Redondo-BurstAcq specification
==============================

Redondo-BurstAcq is the burst-mode acquisition front end of a coherent 100G PON OLT
receiver, built on ASAP7. Upstream bursts arrive as dual-polarization QPSK at 28 GBd
on four ADC lanes (XI, XQ, YI, YQ). Each lane runs at 45 GS/s and delivers 32 signed
8-bit samples per cycle on its own forwarded clock. The design moves every lane into
the core clock (core_clk, 1.40625 GHz, 711.1 ps), removes lane skew, DC offset, gain
error and quadrature error, and sends 1,024 corrected bits per cycle to the 2x2
equalizer on the east edge. It keeps a 1,664-bit record for each of 256 ONUs, so that
a grant from the PON MAC seeds the corrections and the equalizer's taps before the
burst arrives, and the refined values are written back after it.

The design has two levels. The lane partition ``bacq_lane`` is hardened once and
placed four times (``u_lane0`` to ``u_lane3``, lane order XI, XQ, YI, YQ). The top
``bacq_top`` holds the partitions, the solver, the two quadrature correctors, burst
control, the store with its 13 SRAMs, the AHB-Lite slave and the output staging.

This document defines the behaviour that the RTL, the reference model and the
testbench share. Port-level rules, the register map and the reset behaviour are in
the interface document (Redondo-BurstAcq interface). Numbers are given once, here or
there.

Data flow
---------

Each cycle a lane partition takes one 256-bit word (samples 0 to 31, sample 0
oldest, sample k in bits [8k+7:8k]) and passes it through these units:

===================  ==================  ========================================
unit                 module              function
===================  ==================  ========================================
capture              bacq_capture        falling-edge then rising-edge register
elastic buffer       bacq_elastic        lane_clk to core_clk, repeat or skip
deskew               bacq_deskew         delay of 0 to 63 samples
correction           bacq_correct        (x - dc) * gain, round, saturate
correlator           bacq_correlator     128 correlations against four templates
peak search          bacq_peak           metric, recurrence, reversal test
anchor               bacq_anchor         reversed words in the raw samples
phase decision       bacq_phase          least-squares template phase of a probe
accumulators         bacq_accumulate     folded window and its sums
lane control         bacq_lane_ctrl      configuration chain, shadow and active
===================  ==================  ========================================

The top then applies the quadrature correction to the Q lanes
(``bacq_quadrature``, one copy per polarization) and stages the four words to the
east edge (``bacq_output``). ``bacq_solver`` turns the window sums of the four lanes
into refined coefficients once per burst. ``bacq_burst`` decodes grants and runs the
burst timeline. ``bacq_store`` keeps the records. ``bacq_ahb`` is the register port.

Stream latency
~~~~~~~~~~~~~~

Latencies are counted in core cycles from the cycle in which a word is first held in
the elastic buffer's read register (the read cycle of that word). They are exact, so
that a testbench can align the output with the input.

==========================================  =======
point                                       cycles
==========================================  =======
elastic buffer read register                0
deskew output register                      2
correction output register                  5
bacq_lane output port sample_data           6
top boundary registers                      8
quadrature corrector output                 10
eq_sample_data                              12
==========================================  =======

The I lanes pass the quadrature corrector through registers of the same depth.

Lane partition
--------------

Capture
~~~~~~~

``adc_data`` is sampled on the falling edge of ``lane_clk`` and then registered on
the rising edge. The ADC data changes no earlier than 40 ps and is settled 285 ps after
the rising edge at the pin, so the falling edge (355.6 ps) lies inside the stable
window. With tree insertion I and data path d, setup needs
285 + d <= 355.6 + I - 21 - t_su and hold needs 751 + d >= 355.6 + I + 8 + t_h. Both
hold with no delay cells for every I from d up to about 380 ps, which is the lane
tree's insertion limit.

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds 8 words. The write side runs on ``lane_clk`` and writes one word
every cycle once ``lane_rst_n`` has been released and never waits. The write pointer
is 4 bits wide and crosses as Gray code through a two-flop synchronizer
(``bacq_sync``); only its low 3 bits address the storage. Because the writer never
waits, the read pointer does not cross back.

The read side computes the fill that it sees each cycle as
``fill = wr_bin_sync - rd_ptr`` (mod 16), where ``wr_bin_sync`` is the synchronized
write pointer converted to binary. It then acts as follows:

=========================  =============================================
condition                  read action
=========================  =============================================
not centred                ``rd_ptr <= wr_bin_sync - 1``; output invalid
fill = 0 or fill >= 9      repeat: ``rd_ptr`` holds, the last word is read again
fill from 1 to 3           normal: the word at ``rd_ptr`` is read, ``rd_ptr + 1``
fill from 4 to 8           skip: the word at ``rd_ptr + 1`` is read, ``rd_ptr + 2``
=========================  =============================================

A repeat or a skip pulses ``slip_event`` for one cycle. The read side is not centred
after its own reset (core_rst_n) and while the synchronized lane reset is asserted.
It centres in the first cycle in which neither holds and the synchronized write
pointer has advanced by exactly one in each of the two cycles before, so that it never
centres on a writer that has not restarted yet. Its output is valid from the next
cycle. The write side restarts its pointer at 0 after lane_rst_n, so the
read side always re-centres on the synchronized write pointer after either side's
reset. With equal clock rates the seen fill stays at 2 and the true fill at 4 or 5
words, so a slip marks a phase drift of more than one word, and the writer never
overtakes the reader.

While the output is invalid the word is all zeros and ``sample_valid`` is 0. A
repeated word is valid.

Deskew
~~~~~~

The deskew unit keeps the current word and the two before it as a 96-sample window
``w[0..95]`` (``w[0]`` oldest: sample 0 of the word two cycles old). With active
delay ``skew`` (0 to 63) the output sample k is ``w[64 + k - skew]``. It is a
6-level shifter over 2 pipeline stages. A larger skew delays the lane by that many
samples.

Correction
~~~~~~~~~~

For each sample x (signed 8 bits), with active ``dc`` (signed 10 bits, 2 fraction
bits) and ``gain`` (unsigned 10 bits, 7 fraction bits)::

    p = (4 * x - dc) * gain                  (signed, 21 bits)
    y = saturate_8(floor((p + 256) / 512))   (arithmetic shift by 9)

``saturate_8`` clamps to -128 .. 127. The unit has 3 pipeline stages. Active gain
and dc are copied per group of 8 samples so that no coefficient bit drives more than
about 80 loads.

Templates and the preamble
~~~~~~~~~~~~~~~~~~~~~~~~~~

The preamble is built from a pattern of 28 QPSK symbols, which lasts exactly 45
samples at 45 GS/s. Template j (j = 0 XI, 1 XQ, 2 YI, 3 YQ) is a 45-bit value
``tpl_j``; bit i set means +1 and clear means -1 for template phase i. A transmitted
preamble is, in template periods of 45 samples:

=========  ===========================  ===========================================
periods    content                      purpose
=========  ===========================  ===========================================
6 to 36    the pattern                  detection (three periods must recur)
1          the pattern inverted         skew reference
8          the pattern                  anchor and probe, the window starts
32 K       the pattern                  rest of the window, K = 1 to 4
35 more    the pattern                  refinement latency, payload follows
17 more    the pattern                  K = 1 only: the later window
=========  ===========================  ===========================================

Because each received lane carries an unknown mix of the four components, every
lane correlates against all four templates.

Correlator
~~~~~~~~~~

Let ``s[n]`` be +1 when the corrected sample n is at least 0 and -1 otherwise, and n
the lane's sample index: ``n = 32 * c + k`` for offset k of the deskewed word c. The
index counts deskewed words from the lane's core reset and is 16 bits wide, so it
wraps every 2,048 words; it is used only for differences between lanes, whose
counters are equal. The phase of sample n is kept by a counter of its own,
``phase(n) = (32 * c + k) mod 45`` without any wrap, which advances by 32 mod 45 every
word. For each offset the correlator forms, over the 45 samples that end at n::

    C_j[n] = sum over i = 0..44 of s[n - 44 + i] * t_j[i]        (-45 .. 45)

``t_j[i]`` is +1 where bit i of tpl_j is set. This is 2 * popcount(XNOR) - 45 over the
sign bits. The correlator keeps the previous 44 sign bits, has 2 pipeline stages and
is clock gated while no search is open. The search is carried with the word stream
like the swap: ``search_open`` rising in cycle t opens the search for the word read
from the elastic buffer in cycle t + 2 (burst word 0 of a seed swap in the same
cycle), and that word is the first one taken into the sign history. Correlations are
valid from the third word taken, the first whose 32 spans lie wholly in words taken.
Before that no offset hits.

Peak search and detection
~~~~~~~~~~~~~~~~~~~~~~~~~

The metric is ``M[n] = sum over j of C_j[n]^2`` (0 to 8,100). An offset hits when M
is at least ``threshold``. The unit keeps a 2-bit hit counter for each of the 45
phases ``phase(n)``: each valid correlation increments its phase's counter (saturating at 3) on
a hit and clears it otherwise. Every counter is cleared when the search opens.

The lane detects in the first cycle in which a counter reaches 3; of the offsets that
reach 3 in that cycle the one with the largest M is taken, the lowest offset on a
tie. Its index is the detection index ``n_det`` and its word is ``c_det``. A single
noise sample that crosses the threshold therefore never detects.

Detection only shows that the pattern is present. The metric is formed from sign
bits, so under a polarization rotation another phase can reach the threshold before
the template phase, and in about 3.5% of lanes another phase has the larger metric
even without noise (run detection_limit_1). The lane therefore takes the template
phase from a least-squares fit of the 8-bit samples, and only then looks for the
sign reversal of the inverted period. This takes three steps, each in its own unit:
an anchor word from the raw samples (``bacq_anchor``), the phase decision on a probe
of two later periods (``bacq_phase``) and the reversal test at the decided phase
(``bacq_peak``).

Anchor
^^^^^^

For each deskewed word c the anchor unit compares every raw sample x[n] (before
correction) with the sample one period before, x[n - 45]. A sample is changed when
the two have different signs (negative means below 0). With ``|x|`` the ones'
complement magnitude (x, or -x - 1 for a negative x), let A_c be the sum of ``|x[n]|``
over the changed samples of word c and U_c the sum over the others, and let B_c be
the sum of ``|x[n - 45]|`` over the word, the magnitudes one period before. Word c
is reversed when ``2 * A_c > 3 * U_c`` and ``2 * B_c >= A_c + U_c``. Each reversed
word after ``c_det`` starts an attempt with that word as its anchor word ``c_a``
(Timing and attempts). The second condition keeps the
start of a burst that follows quiet noise, whose samples change sign against the
noise, from passing for the inverted period after a detection on that noise.

Inside the pattern a sample changes only where noise flips it near zero, while in
the inverted period and in the period after it nearly every sample changes, and the
large ones always do. With n_end the last sample of the inverted period,
``n_end - 32 * c_a`` lay between 13 and 65 in every lane of run detection_ls_1, and no
word within the pattern was reversed.

Probe and phase decision
^^^^^^^^^^^^^^^^^^^^^^^^

The probe is the 90 raw samples from sample ``m = 32 * (c_a + 10)`` on, two periods
folded onto one. With m_j the sum of template j over its 45 phases
(``2 * popcount(tpl_j) - 45``)::

    P[i]  = x[m + i] + x[m + 45 + i]                      (i = 0 .. 44)
    T     = sum of P[i]
    mu    = floor((1457 * T + 2^15) / 2^16)               (T / 45, rounded)
    E     = sum of P[i]^2 - mu * T

s is the smallest value of 0 to 4 that puts every ``floor(P[i] / 2^s)`` in -32 .. 31.
For each rotation r = 0 .. 44 and template j the unit then forms::

    b_j(r)   = sum over i of P[i] * t_j[(i + r) mod 45]  -  mu * m_j
    beta_j   = floor(b_j(r) / 2^(s + 3))
    a_j      = floor((sum over k of w_jk * beta_k) / 8)
    score(r) = sum over j of beta_j * a_j

``w_jk = w_kj`` are the ten weights of the configuration chain (Lane control), which
the top derives from the inverse of the normal matrix. The decided rotation ``r*`` is
the one with the largest score, the lowest r on a tie. It is accepted when score(r*)
and E are at least 0 and::

    2 * K * score(r*) * 2^(u + 2 s)  >  E * 2^18

where K is the window factor and u the weights' scale. score(r) is the energy of the
fit for the alignment r and E the probe's energy about its mean, so
``K * score(r*) * 2^(u + 2 s - 18) / E`` is the share of the probe's energy that the
fit explains, and the test asks for more than half. The preamble gave at least 0.63
in run detection_ls_1. Noise alone can pass this test too, and is stopped by the
reversal test.

Reversal
^^^^^^^^

Probe sample i has template phase ``(i + r*) mod 45``. The candidates for the last
sample of the inverted period are::

    n_i = 32 * c_a - 32 + ((36 - r*) mod 45) + 45 * i          (i = 0, 1, 2)

the three that have this phase and lie from 32 c_a - 32 on. From the corrected signs,
as the correlator forms C_j, the unit forms for every window that ends at n_i - 45 to
n_i + 45::

    R(n) = sum over j of C_j[n] * C_j[n - 45]
    S(n) = R(n) + R(n + 45)

The reversal index ``n_rev`` is the candidate with the smallest S, the first on a tie,
provided that ``S <= -floor(threshold / 2)``. At the template phase the inverted window
is the negative of its neighbours on both sides, so S at the end of the inverted
period is about twice minus the metric, while a period either side it is about 0.
The limit keeps windows of noise from passing for the inverted period. The candidates
and their neighbours lie in the sign words ``c_a - 4`` to ``c_a + 4``, which the unit
copies from the correlator's history when the anchor is found.

Timing and attempts
^^^^^^^^^^^^^^^^^^^

Counted from the cycle in which word c_a leaves the deskew unit:

======  ===============================================================
cycle   event
======  ===============================================================
8       anchor found; the sign words c_a - 4 to c_a + 4 are copied
10      first probe word leaves the deskew unit
17      rotation 0 scored, then one more rotation each cycle
68      decided rotation and its acceptance known
78      rev_valid with rev_pos = n_rev, or the attempt ends
======  ===============================================================

The search runs from its opening until the lane reports. The correlator and the
anchor test see every word, and the detection holds until the search closes. Every
reversed word after c_det starts an attempt, except words c_a + 1 to c_a + 3 of the
latest attempt, because the period after the inverted one is reversed too. A new
attempt ends the one in progress at whatever step it has reached, and the probe,
the phase, the candidates and the window are all taken from the new anchor. An
attempt that would report in cycle 78 is therefore ended by anchor words up to
c_a + 69. After rev_valid the lane takes no more anchors. An attempt whose rotation
is not accepted, or whose candidates do not reverse, ends in cycle 78 without a
report and sends no sums.

Before a burst a lane can detect and anchor on the receiver's noise, and its probe
can lie on the burst while its candidates lie in the noise. About one word in seven
of quiet noise is reversed (run detection_ls_1), so an attempt on noise is mostly
ended by a later noise word, and the burst's own inverted period ends any attempt
still in progress, since it lies at least 8 words after the burst's first sample and
so outside every guard. Within the pattern no word is reversed, so nothing ends the
burst's own attempt. The quiet time between S0 and the preamble is therefore limited
only by the search field (Redondo-BurstAcq integration guide, MAC).

This rests on the bound of 36 leading periods. The probe of an anchor word c ends
with sample 32 c + 409, so a noise anchor whose probe reaches the burst lies at most
409 samples before the burst's first sample. The burst's own anchor lies at most
45 P + 62 samples after that sample (n_end - 32 c_a was never below -18 in run
detection_ls_1). With P = 36 the two anchors are at most 65 words apart, so the
burst's anchor ends the noise attempt before its verdict. With 60 leading periods
an attempt whose probe lay on the leading periods reported from its noise
candidates, about 2,800 samples early.

Accumulators
~~~~~~~~~~~~

The window is the ``1440 * K`` raw deskewed samples of words c_w to c_w + 45 K - 1,
where ``c_w = c_a + 10`` for K of 2 to 4 and ``c_w = c_a + 34`` for K = 1. It holds
exactly 32 K template periods. For K of 2 to 4 it is the probe's words and what
follows them, and begins between 255 and 307 samples after n_end. With K = 1 it would
end before the phase is decided, so it starts 24 words later. The accumulators take
the samples x (before correction) as they leave the deskew unit and form, over the
window::

    Sx    = sum of x                                        (signed 21 bits)
    Sxt_j = sum of x * t_j[(n - n_rev - 1) mod 45]          (signed 21 bits)

They fold the window onto one period, 45 sums of the samples with equal
``(n - 32 * c_w) mod 45``, because the phase is known only after the window has
started, and form the five sums from the folded values and the templates turned to
the decided phase. With c_e the last window word, the lane sends the five sums on
``sum_data`` in cycles c_e + 6 to c_e + 10 with ``sum_valid`` high, in the order Sx,
Sxt_0, Sxt_1, Sxt_2, Sxt_3. The accumulators are clock gated outside the window. A
window whose reversal is not reported sends no sums.

Lane control
~~~~~~~~~~~~

The static configuration is a 260-bit chain, loaded 4 bits per ``cfg_valid`` beat in
65 beats. Each beat shifts the chain right by 4 with ``cfg_data`` entering at the top,
so beat i carries chain bits [4i+3:4i].

==========  =========================
bits        field
==========  =========================
44:0        tpl_0
89:45       tpl_1
134:90      tpl_2
179:135     tpl_3
192:180     threshold
194:193     window (K - 1)
254:195     weights w_jk, 6 bits each
259:255     weight scale u
==========  =========================

The weights are signed and stand in the order w_00, w_01, w_02, w_03, w_11, w_12,
w_13, w_22, w_23, w_33 from bit 195 up. The top derives them from the entries
MINV(i, j) of the solver's matrix (Solver) with 1 <= i <= j <= 4, which belong to the
templates: u is the smallest value of at least 0 that puts every
``floor(MINV(i, j) / 2^u)`` in -32 .. 30, and ``w_(i-1)(j-1) = floor(MINV(i, j) / 2^u
+ 1/2)``. The top computes them when a configuration is committed.

``coef_valid`` loads ``coef_dc``, ``coef_gain`` and ``coef_skew`` into the shadow
registers. ``coef_swap`` in cycle t copies shadow to active for the word read from
the elastic buffer in cycle t + 2 and every later word; that word leaves the
partition with ``sample_swap`` set. After a core reset the active coefficients are
the defaults until the first seed swap. When coef_valid and coef_swap are high in the
same cycle, the swap takes the values loaded in that cycle. The swap is carried down the pipeline with the
word, so the word is deskewed and corrected with the new values, and the word before
it with the old ones. ``search_open`` opens the search as the Correlator section
states, and its fall ends everything of the estimator (detection, reversal search,
window, sums not yet sent) in the cycle it is registered.

Every partition input is registered before use, and every output comes from a
register. The core_rst_n input of the partition is synchronous to core_clk.

Size
~~~~

CORRELATOR_TAPS is 45, one whole template period, since 45 samples carry exactly 28
symbols. A correlator shorter than the period would still peak once a period, but
with fewer samples it loses processing gain (16 taps give up 4.5 dB), and detection
at burst-mode SNR is what the preamble is for, so the length is not traded for area.
At 45 taps synthesis gives 86,312 cells a lane and 100,382 at the top. The routed
layouts hold about 545,000 placed cells in all (93,526 a lane and 170,709 at the
top, taps and fill aside; run checks_final_10) against the 315,000 of the first
plan. The largest units
are the correlator (about 30,000 cells a lane) and the solver (about 45,000), and
the phase decision adds about a fifth to the lane's cell area.

Top
---

Burst control
~~~~~~~~~~~~~

The 64-bit grant has these fields:

==========  ============  ==================================================
bits        field         meaning
==========  ============  ==================================================
7:0         onu           ONU index, the row of its record
23:8        lead          cycles from the grant's first valid cycle to the burst
39:24       length        cycles from the burst's first word to its end
51:40       search        cycles from the first word to the detection deadline
52          defaults      seed default coefficients, whatever the record holds
63:53       reserved      ignored
==========  ============  ==================================================

Burst control counts the cycles in which mac_grant_valid is high before it is
accepted (the wait w). At acceptance in cycle g the remaining lead is
``lead - w``. If it is below 9 the burst is closed as missed at once, because its
seeds could not be in effect in time: MISSED is set and the missed count increments,
but there is no recall, no tap record, no search, no commit and no write-back entry.
Otherwise:

============================  =====================================================
cycle                         event
============================  =====================================================
g                             grant accepted
g + 1                         ONU compared with pending write-backs
g + 2                         SRAM address and enable registered
g + 3                         SRAM read data registered
g + 4                         first tap beat offered on eq_tap_out
g + 4                         seeds registered beside SRAM 0
g + 5 to g + 6                delivery registers to the lanes and the correctors
g + 7                         seeds loaded into every shadow register
S0 = g + lead - w             seed swap: burst word 0 is read from the elastic buffer
S0 .. S0 + search             search open; every lane must report its reversal
after the last window         sums in, solver runs, refined values to the shadows
S1                            refined swap, shadows free
S0 + length                   burst ends; a tap write-back is owed
============================  =====================================================

The first burst word leaves on eq_sample_data with ``eq_sample_burst`` set, 12
cycles after S0. A grant is accepted only while ``shadow_free`` (a register) is 1,
the store is initialised, grants are enabled, no configuration commit is pending,
the recall buffer holds no beat still to be taken, and the write-back queue entries
plus the accepted bursts that have not ended yet number fewer than 4. ``shadow_free`` clears at acceptance and sets
again in the cycle after the refined swap, or when the burst is closed as missed.

A burst is missed when some lane has not reported its reversal by S0 + search. Then
search closes on all lanes, the shadows are freed, the ONU's state valid bit is
cleared by a commit of the default state, the MISSED status bit is set and the
missed count increments. A missed burst owes no tap write-back.

With ``defaults`` set, or when the record's state valid bit is 0, the seeds are the
default coefficients: dc 0, gain 128 (1.0), skew 0, quadrature 0.

Solver
~~~~~~

The window covers whole template periods, so the normal matrix of the fit
``x = d + sum of a_j * t_j`` depends only on the templates and K. Its inverse is
computed when the configuration is written and is loaded as 25 signed 24-bit
entries ``Minv[i][j]`` with scale 2^-32 (value = Minv * 2^-32). The solver does the
per-burst part. For each lane L, with ``b = (Sx, Sxt_0, Sxt_1, Sxt_2, Sxt_3)``::

    acc_i  = sum over j of Minv[i][j] * b[j]                 (exact)
    dc_L   = saturate_10(floor((acc_0 + 2^29) / 2^30))       (2 fraction bits)
    a_L,j  = saturate_14(floor((acc_(j+1) + 2^27) / 2^28))  (4 fraction bits, j = 0..3)

For each polarization P (X: I lane 0, Q lane 1; Y: I lane 2, Q lane 3), with exact
integers::

    nI = sum of a_I,j^2      nQ = sum of a_Q,j^2      p = sum of a_I,j * a_Q,j
    D  = nI * nQ - p^2       (never negative)

The outputs use one primitive, ``largest(A, B, N)``: the largest g in 0 .. 2^N - 1
with ``g^2 * A <= B`` (2^N - 1 when A = 0). With the target amplitude T (7 bits)::

    gain_I = largest(nI, T^2 * 2^22, 10)
    gain_Q = largest(D,  T^2 * 2^22 * nI, 10)
    |quad| = largest(D,  2^18 * p^2, 9),   quad = -|quad| when p < 0

``gain_Q`` holds 1/cos(phi), so the corrector applies only ``Q' = Q - tan(phi) * I``.
When nI is 0 the polarization keeps its seed gains and quadrature, since its I lane
carried no preamble.

The skew of lane L comes from the four reversal indices and the seeded skews s_L
(the active skews during the burst)::

    u_L    = s_L - signed16(rev_pos_L - rev_pos_0)
    skew_L = min(63, u_L - min over all lanes of u)

The refined state of the burst is (dc_L, gain_L, skew_L, quad_X, quad_Y) with state
valid 1. The solver takes at most 28 cycles from the last sum word at its input to
its result.

Refine latency budget
~~~~~~~~~~~~~~~~~~~~~

The refine latency runs from the deskew output of the word that holds the last window
sample of the latest lane (cycle t) to the deskew output of the first refined word.
Limit 48.

=============================================  ======
step                                           cycles
=============================================  ======
accumulator pipeline and its finish register   4
five sum words through the lane port           1 + 5
boundary registers to the solver               2
solver, from the last sum word                 26
result to the lanes' shadow and swap ports     4
swap to the first refined word read            2
read to deskew output                          2
total                                          46
=============================================  ======

The accumulator registers the end of the window once more before the first sum word
leaves, which is the cycle over three pipeline stages. The steps are those of the
workload run, which measures 46 for every burst.

Quadrature corrector
~~~~~~~~~~~~~~~~~~~~

For each sample pair (I, Q) of one polarization, with active ``quad`` (signed 10
bits, 9 fraction bits)::

    Q' = saturate_8(floor((512 * Q - quad * I + 256) / 512))

I passes unchanged through registers of the same depth. The corrector has 2 stages
and swaps its active quad with the word marked by sample_swap.

Output
~~~~~~

eq_sample_data holds lane N in bits [256N+255:256N]: XI, XQ', YI, YQ'.
``eq_sample_valid`` is the AND of the four lanes' sample_valid, taken with the
same word. ``eq_sample_burst`` is high with the first word of each burst that is not
closed as missed at once.

Store
~~~~~

ONU n's record is row n of all 13 SRAMs, record bits [128m+127:128m] in SRAM m.
SRAM 0 holds the corrector state, SRAMs 1 to 12 the 1,536 tap bits, so tap bit i is
record bit 128 + i and tap beat k is tap bits [192k+191:192k].

==============  ==========================
SRAM 0 bits     field
==============  ==========================
26L+9:26L       dc of lane L
26L+19:26L+10   gain of lane L
26L+25:26L+20   skew of lane L
113:104         quad of X
123:114         quad of Y
124             state valid
127:125         zero
==============  ==========================

After core reset the store writes zero into every row of all 13 SRAMs (256 cycles,
all SRAMs at once), so every record starts with zero taps and state valid 0. Grants,
tap records and AHB record commands wait until this ends.

The single port of each SRAM serves, in order of priority: recall, commit, AHB
record access, one access a cycle. Commits are in burst order.

*Recall.* A grant reads row n of all SRAMs. Each part of the record is taken from
the newest complete source: the state from the state commit buffer if it holds an
unwritten state of ONU n, else from SRAM 0; the taps from the tap commit buffer if it
holds a complete unwritten record of ONU n, else from SRAMs 1 to 12. The store
applies the defaults to the state it recalls and registers the seeds beside SRAM 0.

*State commit.* The refined state of a burst, or the default state with valid 0 of a
missed burst, is written to SRAM 0 row n when it is ready.

*Tap records.* The equalizer returns 8 beats of 192 bits with a constant ONU tag.
Inbound beats travel west on one pipelined bus; commit stage k holds beat k beside
the SRAMs of beat k. A record is complete when all 8 beats are in.

*Write-back queue.* Each burst that ends without being missed enters the queue with
its ONU and a deadline of ``tap_wait`` cycles. An entry is marked expired at its
deadline, and is removed and counted as lost once it has been expired for another
``tap_wait`` cycles. A burst that ends before its refined swap enters the queue at the
swap, and its deadline counts from there. An entry's deadline and removal follow the
TAP_WAIT in effect when it enters the queue. At the port, a record is in time when its
last beat is taken at least 5 cycles before its entry's deadline, and it still finds
the entry when its last beat is taken at least 4 cycles before the entry's removal. A
complete record with tag n is matched with the oldest entry of ONU n:

======================================================  ===============================
case                                                    outcome
======================================================  ===============================
no entry of ONU n                                       dropped, DROPPED count
oldest entry of n not expired                           committed, entry removed
oldest entry of n expired, no newer entry of n          committed, entry removed
oldest entry of n expired, a newer entry of n exists    dropped, entry removed, counted
======================================================  ===============================

A queue holds 4 entries. Grants are held off while the entries plus the accepted
bursts that have not ended yet number 4, so the queue never overflows.

*Tap handshakes.* Each tap channel has a two-entry buffer at the east edge, so that
the shift enables of the recall and inbound stages come from registers. Outbound,
the recall chain writes beats into the pair while its registered count leaves room,
and the port reads the pair by a pointer. eq_tap_out_ready then reaches only the
count, eq_tap_out_valid and the read pointer, one copy for each 24-bit slice of
eq_tap_out_data, which is the selected entry of the pair. Inbound,
eq_tap_in_valid is registered at the edge behind a two-entry skid buffer.

*AHB record access.* A read or write of one SRAM row. It counts as accepted in the
cycle the arbiter serves it, and it is served only in a cycle in which no commit is
waiting and no recall is in its compare or read stage (g + 1, g + 2). So it is ordered
after every recall and commit accepted before it, and a recall never sees a later AHB
write.

*Recall view.* A recall sees the record as it stands at g + 1. A tap record that
completes at g + 1 or later is committed after the recall and is not part of it.

*Limits of the tag.* An ONU tag cannot tell two bursts of one ONU apart. A record that
returns after its entry was removed as lost is matched with the next unexpired entry of
that ONU, which is then removed as committed, and that burst's own record is later
dropped. The SRAM never goes back in time, but the counts then credit the wrong burst.

Clocks and crossings
--------------------

=====================================  =====================================  ================
crossing                               what                                   scheme
=====================================  =====================================  ================
lane_clk to core_clk                   elastic buffer write pointer, Gray     synchronizer
lane_clk to core_clk                   elastic buffer words                   qualified
lane_clk to core_clk                   lane reset                             synchronizer
hclk to core_clk and back              request and acknowledge toggles        synchronizer
hclk to core_clk and back              held configuration, commands, data     qualified
core_clk to hclk                       core reset                             synchronizer
outside pins                           core_rst_n, lane_rst_nN, hresetn       reset
=====================================  =====================================  ================

Every crossing is bounded by set_max_delay of 711 ps without clock latency and has
set_false_path -hold. Each Gray pointer bus must land with its bits within 250 ps of
each other.

Toggle handshakes start from both ends at 0. The core reset is synchronized into
hclk and clears both ends of every handshake, so that it never creates or replays a
request. hresetn leaves the handshakes and the held values alone: a request in
flight completes, the status exchange goes on, and a new command is sent only after
the previous one is acknowledged. No request starts while the core is in reset. A
command caught by a core reset is answered with an AHB ERROR.

Resets are active low and asynchronous. Each is synchronized in its own domain by
``bacq_reset_sync``. core_rst_n is synchronized once in the top and sent to the four
partitions through registers of equal depth, so every lane leaves reset in the same
core cycle. All other flops reset synchronously from their domain's synchronized
reset. The quadrature correctors' coefficient registers take it two cycles late,
through a register in the top and one beside each group of samples, because they
lie a die's width from the synchronizer. They drive no port qualifier, and no swap
reaches them that early after a reset. mac_grant_ready passes an AND with the
core_rst_n pin, so it is low at the edge that resets burst control when core_rst_n
leads it by the time that the interface gives (Redondo-BurstAcq interface, Resets).
