Redondo-BurstAcq design review
==============================

The architecture of Redondo-BurstAcq was reviewed against its requirements before
design work started. Each finding was shown with a concrete case that fails, and the
plan was then changed. No requirement was eased. The fixes of that first review
changed the architecture, so the changed plan was reviewed again, which gave six more
cases. The tables below give every case, its severity, the fix that is now part of
the specification (Redondo-BurstAcq specification) and the testbench run or layout
run that must show it. The runs are those of the verification plan
(Redondo-BurstAcq verification plan, Runs). A run that does not exist yet is marked
as planned, and a run that still fails is marked so; those misses are listed open in sign-off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each received polarization is an unknown rotation of X and Y with an unknown
       carrier phase. With one template per polarization the correlation falls to
       the noise floor near a 90 degree rotation, so no lane detects, and the fitted
       amplitude follows cos(alpha), so the gain is twice too high at 60 degrees.
     - serious
     - Every lane correlates against all four templates and the metric sums over
       them. The solver fits five unknowns per lane, takes the gain from the norm of
       the fitted vector and the quadrature phase from the I and Q lanes' vectors.
       The template length was later set by S1.
     - mixing; the detection run's rotation and rotation_dc parts, which draw the
       rotation and carrier phase at random (see D1)
   * - R2
     - A granted ONU sends nothing. With no peak there is no window and no solver
       run, the shadow registers are never freed, and mac_grant_ready stays low
       until a core reset.
     - serious
     - Each grant carries a search limit. A burst whose lanes have not all found
       their reversal by then is closed as missed on all lanes, the shadows are
       freed and the MISSED status bit is set. What the missed burst commits was
       later changed by S4.
     - missed
   * - R3
     - With 3-bit pointers a true fill of 8 (overwrite) or 1 reads as a value inside
       the normal band, so no slip corrects it and the state persists. A lane reset
       alone restarts the write pointer while the read pointer runs on, leaving any
       fill at release.
     - serious
     - 4-bit Gray pointers, a stated band for the fill that the read side sees, a
       one-word repeat or skip with a sticky SLIP bit, and re-centring of the read
       pointer on the synchronized write pointer after either side's reset.
     - lane_reset, core_reset
   * - R4
     - After an AHB write both toggles read 1. A core reset alone clears the core's
       synchronizer, which then sees a rising toggle and replays the old write over
       a newer commit. hresetn alone drops the request toggle, and the core runs a
       request built from reset values.
     - serious
     - The first fix loaded each end's outgoing toggle from the other side on
       leaving reset. It still created requests (S5) and was replaced by the scheme
       of S5. A command caught by a core reset ends with an AHB ERROR.
     - core_reset, ahb_reset
   * - R5
     - An ONU whose bursts are close together is held off until its previous
       write-back has been committed, so its seeds arrive after the preamble. Holding
       off by ONU also makes mac_grant_ready depend on mac_grant_data in the same
       cycle, a path of about 731 ps against 711 ps.
     - serious
     - A grant is accepted on a registered condition (shadow_free). The recall takes
       each part of the record from the newest complete source, the pending commit
       or the SRAM, and commits stay in burst order.
     - store protocol models (Redondo-BurstAcq store protocol), writeback
   * - R6
     - Taps that come back after the write-back wait fill the commit buffer and are
       written into the record of the next ONU, which shifts every later record by
       one burst.
     - serious
     - The tap channel carries an ONU tag each way. A record is committed to its
       tag's ONU, and a late record is committed only if no newer write-back of that
       ONU is pending, else it is dropped and counted.
     - store protocol models (Redondo-BurstAcq store protocol), late_taps
   * - R7
     - A commit buffer filled from the east holds beat k in the opposite half of the
       strip from the SRAMs of beat k, so all 1,536 write bits cross the middle of
       the strip together with the sample bus, about 95% of the tracks there.
     - serious
     - Inbound beats travel west on one pipelined bus, and commit stage k takes beat
       k beside recall stage k and the SRAMs of beat k.
     - global route of the top on the trial netlist, with the track count
       per cut in the floorplan document
   * - R8
     - Near the east end about 1,420 east-bound nets meet about 1,350 usable
       horizontal tracks in the strip.
     - serious
     - Each partition keeps M6 over its southern 30 um free of its own signals, and
       the top routes about 400 east-bound nets there. Configuration reaches the
       lanes over a 4-bit serial chain, and the window sums leave a lane over five
       cycles.
     - global route of the top on the trial netlist with no overflow, and
       the partition's route with the band blocked
   * - R9
     - eq_tap_out_ready arrives 285 ps after the clock and must enable 1,536 recall
       flops up to 560 um away, which needs about 345 to 430 ps against the 385 ps
       left.
     - serious
     - Each tap channel has a two-entry buffer at the east edge, and the recall and
       commit stages shift on registered enables. Outbound, eq_tap_out_ready reaches
       only the pair's count, the valid flag and the read pointers.
     - placed timing at SS on the trial netlist, tap_handshake
   * - R10
     - The correlator clock stops just after burst A is detected and freezes A's
       peak in the pipeline. When the gate opens for burst B the stale peak is
       reported before B's preamble.
     - minor
     - The correlator output is valid only from the second word after its gate
       opens, and every hit counter is cleared when the search opens.
     - workload
   * - R11
     - The area derivation left out taps and the core inset, and short rows beside
       the SRAMs get no taps. The sign-off utilization of the top counts the
       partitions and SRAMs as macros and reads about 79%.
     - minor
     - The derivation counts taps and the inset, short rows beside macros are
       blocked, and the top's utilization is its own cells and taps plus the SRAMs
       over the die less the partition outlines.
     - utilization check at each level

Second review
-------------

The last column names the section of the specification (Redondo-BurstAcq
specification) that settles the case.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 16 16

   * - id
     - failing case
     - severity
     - fix
     - settled in
     - covered by
   * - S1
     - A template of about 44 samples cannot repeat in step with a 28 GBd preamble,
       because 28 symbols last exactly 45 samples at 45 GS/s. Its peaks drift from
       period to period, and a window of 44-sample periods does not hold whole
       preamble periods.
     - serious
     - The template period is 45 samples (CORRELATOR_TAPS = 45) and the window holds
       whole periods (1440 K samples, 32 K periods). Test stimulus is made from
       28 GBd symbols sampled at 45 GS/s.
     - Templates and the preamble, Correlator, Accumulators
     - every run through its stimulus (all pass)
   * - S2
     - The sum of abs(C_j) depends on the polarization mix. At a threshold that every
       mix reaches, noise alone crosses it at about 0.6% of offsets, so with 32
       offsets a cycle a lane locks on noise within a few cycles.
     - serious
     - The metric is the sum of squares, and a peak detects only when it recurs at
       the same phase in three successive periods. Detection only arms the lane:
       noise that detects is then rejected by the phase decision (see D2).
     - Peak search and detection
     - missed; the detection run's noise part
   * - S3
     - The preamble repeats every template period. A lane that misses its first peak
       detects one period later, so its skew is wrong by 45 samples, which the 0 to
       63 range cannot reveal.
     - serious
     - One inverted period precedes the window, and each lane's skew is taken from
       the sign reversal at that period.
     - Templates and the preamble, Peak search and detection, Solver
     - skew (passes)
   * - S4
     - A bad stored record locks its ONU out. The SRAMs power up with random
       contents and a set valid bit, a recalled dc can push every sample to one sign
       and hide the preamble, and a missed burst committed nothing, so the record
       stayed bad.
     - serious
     - Every record is cleared after core reset. Default coefficients are seeded
       when state valid is 0 or the grant asks for them, and a missed burst clears
       its ONU's state valid bit.
     - Store, Burst control
     - core_reset, missed
   * - S5
     - Resetting the requesting end of a toggle handshake reloads its toggle from
       the other side. With a request outstanding this flips the toggle, which the
       other side takes as a new request.
     - serious
     - The core reset is synchronized into hclk and clears both ends to 0, and no
       request starts while the core is in reset. hresetn leaves the handshakes and
       the held values alone, and a new command waits for the previous acknowledge.
     - Clocks and crossings
     - core_reset, ahb_reset, reset_sweep
   * - S6
     - A grant's lead goes stale while the grant waits for mac_grant_ready, so after
       a long wait its seeds would take effect after the burst has started.
     - serious
     - Lead is counted from the grant's first valid cycle, and a grant accepted with
       fewer than 9 cycles of lead left is closed as missed at once.
     - Burst control
     - control

Implementation findings
-----------------------

These cases came up while the design was built, and changed the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - The plan turns the SRAMs a quarter. The kit's abstract has its pins as M4
       squares on one edge under an M4 obstruction over the whole macro, so turned,
       every pin needs a via whose M4 enclosure lies in the obstruction. A routed row
       of seven turned SRAMs left 3,754 router violations; upright it left 4.
     - serious
     - The SRAMs stand upright in one row of mirrored pairs along the south edge,
       each pair facing a shared pin channel, and the strip is as tall as the SRAMs.
       An abstract with the pins moved to M5 was rejected, because it would no
       longer describe the macro.
     - the SRAM row trial (Redondo-BurstAcq floorplan, SRAM row)
   * - R13
     - Synthesis gave 69,258 cells a lane and 96,797 at the top against 60,000 and
       57,000. On the planned 614 x 154 um die the top sat at 69% utilization and its
       global route was 148,343 tracks over capacity.
     - serious
     - The partition and die were derived again from the measured areas at 62%
       (196.56 x 95.85 um partitions on an 835.92 x 208.978 um die). The size stays
       over the plan's 315,000 placed cells and is listed open.
     - the top's placement and the utilization check
   * - R14
     - The lanes' scan clock muxes stood in the top, where no rows lie near the lane
       pins, so the placer put them under the partitions and each lane clock ran
       about 85 um down and back up.
     - minor
     - Each lane's clock mux sits inside the partition beside its core_clk pin.
     - the lane's clock tree report
   * - R15
     - A burst past its refined swap frees the shadows before it ends, so the next
       grant can be taken while the first still owes a write-back entry. Both then
       end into one free slot and the queue overflows (found by the store's message
       model).
     - serious
     - A grant is accepted only while queue entries plus accepted bursts that have
       not ended number fewer than 4.
     - the store models, writeback
   * - R16
     - The index n wraps every 2,048 words, and 65,536 is no multiple of 45, so a
       phase taken as n mod 45 jumps at the wrap and breaks the three-period
       recurrence of a preamble that spans it.
     - minor
     - The sample phase is kept by a counter of its own that advances by 32 mod 45
       every word.
     - workload

Review of the phase decision
----------------------------

The detection runs showed that a phase taken from sample signs alone misplaces some
lanes under a polarization rotation. The lanes now take the template phase from a
least-squares fit of their 8-bit samples. That changed the architecture, so the
changed plan was reviewed again against the requirements. These are its cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Under a polarization rotation another phase's sign metric reaches the
       threshold first, or stays above the template phase's (about 3.5% of lanes
       even without noise). The lane took the first phase with three hits and
       found its reversal there: at 60 degrees of rotation and 218 of carrier phase
       lanes XI and YI reversed 26 and 8 samples early, and the refined skews
       misaligned the lanes.
     - serious
     - Detection only arms the lane. An anchor word from the raw samples places a
       two-period probe after the inverted period, a least-squares fit of the probe
       to the four templates at all 45 rotations, weighted by the inverse of the
       normal matrix, decides the phase, and the reversal is tested at that phase.
     - Peak search and detection; the detection run's rotation and rotation_dc
       parts; run detection_ls_1
   * - D2
     - A grant of an ONU that sends nothing was refined from noise in 2 to 7 of 10
       grants a run at a threshold of 400.
     - serious
     - The fit must explain more than half of the probe's energy, and the sum of the
       reversal at a candidate and the one a period later must reach minus half the
       threshold. Otherwise the lane searches again.
     - Probe and phase decision, Reversal; the detection run's noise part
   * - D3
     - With K = 1 the window ended before the phase was decided, so the sums would
       wait and the refine latency would exceed 48 cycles.
     - serious
     - With K = 1 the window starts 24 words after the probe, and the preamble
       carries 17 more periods.
     - Accumulators; the integration guide's preamble; workload, mixing (K = 1)
   * - D4
     - The reversal is reported 78 cycles after the anchor word instead of 14 after
       the reversal word, so a MAC that follows the old search rule
       (read by S0 + search - 16) can see its burst missed.
     - serious
     - The integration guide's rule is read by S0 + search - 80.
     - the rule only; no run places a reversal at its deadline
   * - D5
     - After a false detection just before a burst, a reversal candidate that lies
       in noise was accepted at R < 0, giving a wrong skew and window that nothing
       flags. A limit of R <= -threshold in turn failed lanes whose inverted period
       keeps a few signs, 8 to 19% of lanes at a threshold of 1,000.
     - serious
     - The reversal is the candidate with the smallest sum of R there and R a
       period later, and that sum must reach minus half the threshold. A sum taken
       at the first candidate that passed it picked the end of the last leading
       period in two bursts of the rotation part, where R of two leading windows and
       R of the inverted one nearly cancel.
     - Reversal; run detection_ls_1 (noise candidates)
   * - D6
     - A lane that detects on the quiet noise before a burst anchors there and is
       blind for about 70 words, so a burst whose preamble starts in that time is
       missed. With the search set by the integration guide's rule and 8 to 64
       words of noise within 20 LSB ahead of the preamble, 3 to 11 of 12 bursts a
       run were missed at a threshold of 400.
     - serious
     - The search runs until the lane reports. After the detection every reversed
       word outside a guard of three words after the latest anchor starts an
       attempt and ends the one in progress. The reversal test keeps its own copy
       of the nine sign words, so the correlator never stops.
     - Timing and attempts; the detection run's quiet part; run detection_ls_2
   * - D7
     - Weights floored to 6 bits against the largest entry become indefinite for
       template sets with two nearly equal templates, and a clean lane carrying one
       of them was rejected.
     - moderate
     - The weights are rounded to the nearest value. Sets whose templates agree in
       nearly every phase can still lose precision, and the integration guide asks
       for templates that differ in at least a quarter of their phases.
     - Lane control; run detection_ls_1
   * - D8
     - The candidates were written as a congruence on the 16-bit index, which wraps
       every 65,536 samples, a number that 45 does not divide.
     - moderate
     - The candidates are offsets from the anchor word, and rev_pos is formed by
       adding them to 32 c_a.
     - Reversal; workload (its index wraps)
   * - D9
     - A probe of zeros (E = 0) passed the acceptance test as 0 >= 0.
     - minor
     - The test is strict.
     - Probe and phase decision
   * - D10
     - The phase decision unit adds about a fifth to the partition's cell area, so
       the partition's placed cells fill about 75% of its core against 62%.
     - serious
     - None that holds timing yet: partitions 110.43 and 115.83 um tall on the same
       die held the cells at 62%, but missed setup by 36 and 28 ps after the routed
       repair against +0.5 ps at the present outline, and the shorter strip would
       take the row band over the SRAMs that the top uses. The outline stays, and
       the utilization stands open.
     - the partition's layout and the floorplan check (run lane_outline_1)
   * - D11
     - A lane that detected on the quiet noise before a burst took the burst's
       first word as its anchor, since its samples change sign against that noise,
       and reported 315 samples early.
     - serious
     - A reversed word also needs the samples one period before to carry at least
       half its magnitude.
     - Anchor; the detection run's rotation part
   * - D12
     - A lane that anchored on noise just before a burst took its probe from the
       burst and accepted the burst's phase, then tested candidates placed from the
       noise anchor. One of them reached the reversal limit, so the lane reported
       450 samples early, the solver clamped its skew, and the wrong state was
       committed to the ONU's record.
     - serious
     - When the probe of a noise anchor lies on the burst, the burst's own anchor
       follows within 22 words and ends that attempt long before its verdict in
       cycle 78.
     - Timing and attempts; the detection run's quiet part



Review of the search that runs until the report
-----------------------------------------------

A lane that detected on the quiet noise before a burst was blind for about 70 words,
and could report from candidates in that noise (D6, D12). The lane now takes every
reversed word after the detection as a new anchor, which ends the attempt in
progress. That changed the architecture, so the changed plan was reviewed again.
These are its cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - With 60 leading periods and a burst sent 51 words late, a lane anchored on
       the noise before it, took its probe from the leading periods and accepted
       the burst's phase. The
       burst's own first reversed word came 86 words after that anchor, past the
       69 in which it could end the attempt, so the lane reported from a noise
       candidate 2,745 samples early and its clamped skew was committed. 42 or
       more leading periods let this happen.
     - serious
     - The preamble carries 6 to 36 leading periods, with which the burst's own
       anchor always comes within 65 words of such a noise anchor. A later burst
       arrival is covered by the search field.
     - Templates and the preamble, Timing and attempts; the detection run's
       quiet_long part (36 leading periods)
   * - Q2
     - The testbench noted at most 16 periods of a burst, so a burst with more
       leading periods was never owed its reversal, and the run of Q1 passed.
     - minor
     - The bench notes 40 periods, more than the preamble's 37 leading and
       inverted periods.
     - the detection run's quiet_long part
   * - Q3
     - The correlator, about 30,000 cells a lane, ran until the report, about 93
       cycles of every 200-cycle burst of the workload instead of 23.
     - moderate
     - The correlator's matching and the hit counters run on a clock gate of
       their own that closes at the detection. Only the sign history and the
       anchor test run on until the report.
     - the workload's power in the sign-off of both levels
