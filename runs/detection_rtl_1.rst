Detection run on the RTL with the phase decision (detection_rtl_1)
===================================================================

The bench's run ``detection`` sends the rotated bursts, the rotated bursts with lane
dc and the grants of noise alone that the verification plan describes, and judges
each burst that the specification owes its reversals. On the RTL before the phase
decision (commit ``dded50b``) the run failed at seed 1 with that commit's bench, as
listed then (rotation 12 of 12 bursts with a lane reversed away from the end of its
inverted period, rotation_dc 14 of 30 bad, noise 2 of 10 grants refined). The new
bench fails there too, at its first rotated burst, whose refined coefficients are
not the model's::

    BENCH FAIL cycle 808: eq_sample_data lane 0, word read in cycle 796: no read order explains it (dc -16 gain 299 skew 27 quad 88, burst 0); sample 3 is 122, expected 121

The RTL of commit ``8164b39`` decides each lane's phase by least squares on the raw
samples after sign detection (specification, Peak search and detection). The run
was repeated at four seeds on the sign-off bench's own build of the top
(Verilator, ``+period_ns=0.711111``):

=====  ==================  ===============================  ===============
seed   rotation: owed,     rotation_dc: owed, bad,          noise: grants
       bad                 owed and missed                  missed
=====  ==================  ===============================  ===============
1      12, 0               15, 0, 0                         10 of 10
2      12, 0               22, 0, 0                         10 of 10
3      12, 0               18, 0, 0                         10 of 10
4      12, 0               29, 0, 0                         10 of 10
=====  ==================  ===============================  ===============

Every rotation burst is owed and refined with every lane reversed at the end of its
inverted period. The rotation_dc bursts that are not owed are missed: each has a
lane whose metric at its template phase does not reach 1,000 in three successive
leading periods, which the specification allows at that threshold. No grant of
noise alone is refined. Seed 1 is the sign-off run; both levels' sign-off benches
pass all twelve runs with it.

Three runs that the bench had failed at other seeds before now pass on the same
build: ``core_reset`` at seed 2, ``taps`` and ``late_taps`` at seed 4, and the noise
part at seed 4. They were not repeated in the other simulator.

Not covered here: a search that opens on long quiet noise before the burst. The
model's evaluation (``runs/detection_ls_1.rst``) shows that a false anchor there
blinds the lane for about 78 cycles and can lose the burst, which the integration
guide states as a limit of the search window. The bench's gaps are four words.
