RTL freeze
==========

The RTL is frozen at commit ``7ce1eb9``. Every later change to ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, named in its
commit message.

State at the freeze
-------------------

=================================  ===============================================
item                               state
=================================  ===============================================
bench, both levels                 12 of 12 runs pass
coverage                           top 99.2% lines, 97.9% branches; lane 100%,
                                   97.9%; no exclusions
mutants                            top 25 of 30 (control logic 14 of 20), lane 22
                                   of 30 (16 of 20); both below 85% (listed)
synthesized and routed netlists    proved equal to the RTL at both levels
lane sign-off                      every layout, timing, IR and logic item passes
                                   (lane_signoff_2)
top                                routed with positive slack in every scene by
                                   the routed-level gate (top_integrated_1)
=================================  ===============================================

Last changes before the freeze
------------------------------

- Burst control opens the search with the seed swap, so that burst word 0 is the
  first word searched, as the specification states (``629ffef``). It opened two words
  late, which moved the lanes' reversal positions in the ``mixing`` run.
- A grant closed at acceptance no longer commits a default state over its ONU's
  record (``7741f83``). It wiped a refined state in the ``skew`` run.
- Timing changes at the top with no change of port latency (``2ed2a1e``): seeds
  registered beside SRAM 0, one register per lane for every control sent to the
  partitions, local shadow, swap and reset copies in the correctors.
- The store's read-back chained along the SRAM row (``5c03171``), which relieved the
  global route over the SRAM block.
- The store's and the elastic buffer's assertions armed only once reset has acted
  (``ca4b184``, ``7ce1eb9``), so that gate simulation from all ones passes.

Changes after the freeze
------------------------

- The store's outbound tap port became a two-entry buffer read by pointer. Every
  top layout since the freeze had its worst setup paths from the eq_tap_out_ready
  port, 285 ps into the cycle, to the 385 tap output and skid registers that it
  enabled (``top_signoff_5``: +5.0 ps at SS; the flow's own reading -6.2 ps; in
  other placements -30 to -135 ps). The port now drives only the pair's count, the
  valid flag and eight copies of the read pointer, and eq_tap_out_data is the
  selected entry. The store's unit test (607 checks, random stalls on both tap
  ports) and the top bench's 20 items pass unchanged, and the record's latency is
  the same. The first layout with it (``top_rtl_1``) ends at +11.4 ps of setup.
- The AHB slave and the top were repaired for three faults at the ports (``52b8ffd``,
  ``2b770b5``, with assertions in ``5f22a70``). hresetn alone no longer disturbs the
  core's side: the core reset's synchronizer into hclk is out of hresetn, only the
  core reset clears the handshakes, and STATUS and the counts keep being renewed.
  A commit carries a copy of the configuration in hclk registers without reset, so
  a commit cut by hresetn loads what was committed. mac_grant_ready passes an AND
  with the core_rst_n pin and is 0 at an edge that the reset leads by 550 ps. The
  bench's ahb_reset and core_reset runs take the cases and fail on the RTL before
  the repair. The top's layout with it is ``top_reset_2``.
- Each lane's phase is now decided by least squares on its 8-bit samples after
  sign detection (``8164b39``; specification, Peak search and detection; design
  review rows D1 to D11). Under random polarization rotations some lanes had
  locked to a phase other than the template's, and noise alone was refined. The
  bench's detection run fails on the RTL before it and passes after it at seeds 1
  to 4 (``runs/detection_rtl_1.rst``). The partition grows by about a fifth, and
  burst control gains the serial normalizer of the weights. The layouts with it
  are ``lane_ls_1`` and ``top_ls_3``.
- A lane's search now runs until its report (``97d9a71``, ``9865d41``;
  specification, Timing and attempts; design review rows D6, D12 and Q1 to Q3).
  A lane that detected and anchored on the quiet noise between S0 and the
  preamble was blind for about 70 words and could report from candidates in
  that noise, so 3 to 11 of 12 bursts a run of the detection run's quiet part
  were missed or reported early. Every reversed word after the detection now
  starts an attempt and ends the one in progress, the preamble carries at most 36
  leading periods, and the correlator's matching stops at the detection. The
  quiet and quiet_long parts fail before the change and pass after it.
- Two small changes at the top serve its layout on the new partition views.
  Burst control keeps commit_pending in a register of its own (``007f413``), and
  a command's start in the AHB slave no longer waits on the core reset
  (``21ed44f``), whose tree had fed the enable of the 140 command registers.
  Both keep the cycle behaviour at the ports, and every bench run passes.

Known weaknesses at the freeze
------------------------------

- Under polarization mixing the sign-based metric often peaks on a template sidelobe,
  so the reversal position and the refined skew are off by that sidelobe's
  distance. The reference model behaves the same, so the bench passes; it weakens
  the answer to review finding R1. The ``mixing`` run's threshold of 400 sits close
  to the weakest mix's peak (450 already misses). The phase decision after the
  freeze mends this.
- Three reads past the end of an array give x in the RTL (``bacq_fit``,
  ``bacq_burst``, ``bacq_ahb``); the proofs accept any netlist value there.
