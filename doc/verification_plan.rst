Redondo-BurstAcq verification plan
==================================

Redondo-BurstAcq is verified at the top. One self-checking testbench, ``bacq_tb``,
drives ``bacq_top`` through its ports alone and compares every output with the
reference model ``bacq_model_pkg``. Both are written from the specification and the
interface (Redondo-BurstAcq specification, Redondo-BurstAcq interface) by an engineer
other than the author of the RTL. The lane partition is tested where it stands, in
its four copies inside the top. The layout is verified by the sign-off command at
each level and by the project's own checks listed below.

Testbench
---------

=============  ======================================================================
part           what it does
=============  ======================================================================
ADC lanes      Build bursts from 28 GBd QPSK symbols sampled at 45 GS/s, with a
               polarization rotation, a carrier phase, dc, gain and quadrature error
               per lane, lane skew in samples and noise. Each lane is driven on its
               own forwarded clock, with its own phase and, where the run asks for
               it, a drift. The data changes only inside the window that the ADC
               data sheet allows. A burst starts at a random sample of a word.
MAC            Offers grants with lead, length, search and the defaults bit, and
               holds each one until it is accepted. The lead counts from the cycle
               in which the grant is first offered.
equalizer      Takes the seed beats and returns one converged record per burst with
               its tag, with ready and valid patterns chosen by the run.
AHB host       Programs the configuration and the matrix that the model computes,
               and reads status, counts and records.
scoreboard     Compares every output word with the model at its exact latency, every
               seed beat with the recalled record, and every AHB response, record
               and count with the model.
=============  ======================================================================

A run passes when its last line is BENCH PASS. It prints BENCH FAIL with the first
mismatch, and a watchdog ends a run that stops making progress. The testbench
reaches nothing inside the design, so that the same runs serve the RTL and every
netlist. All runs together must finish within 40 seconds, because the sign-off
repeats them for each netlist and for every mutant.

Runs
----

Each run is one plusargs entry of the design description (``+test=NAME``). There are
twelve, the most that the sign-off takes.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - run
     - what it checks
     - covers
   * - workload
     - Sustained back-to-back bursts of several ONUs with windows of K = 1 to 4. Every
       output word, every refined coefficient and every tap record round trip are
       checked, and no detection may come before its preamble. The run prints all
       three figures below and gives the activity for the power check.
     - R10, throughput
   * - mixing
     - Polarization rotations of 0, 45 and 90 degrees, each at several carrier phases,
       with quadrature error and dc and gain on every lane. Every lane must detect, and
       the refined dc, gain, quadrature and skew must equal the model's. The threshold
       is 400, because a balanced mix peaks at a metric of about 700 only. One
       noise-free burst is then refined against a matrix built on its known sums, so
       that the X pair's Q gain search ends exactly on its bound and lane 2's third fit
       coefficient lies 64 below a rounding step, and the predicted sums and the
       committed state are checked.
     - R1, S1
   * - missed
     - A grant whose lanes carry noise alone at the working threshold, a single sample
       above the threshold, a stored record whose dc hides the preamble, and a grant
       with the defaults bit. No lane may detect on noise. The missed burst must free
       the shadows, set MISSED, count and clear its ONU's state valid bit, and the
       ONU's next grant must be seeded with defaults and detect. A normal grant that
       follows a missed one is accepted and seeded in time. Bursts at thresholds just
       below each lane's peak (1,750, 1,950 and 2,300) must follow the model hit for
       hit, and 32 bursts with exactly three received leading periods on every lane,
       their start swept over the samples of a word, must be refined as the model is.
     - R2, S2, S4
   * - skew
     - Lane skews from 0 to 63 samples, among them exactly one template period, and a
       lane whose leading periods are blanked so that it misses its first peaks (2 of 6
       once, then 3 of 6 on each lane in turn). Every refined skew must equal the
       model's, and every reversal must lie within one sample of the end of the
       inverted period. The threshold of 1,000 lies above every sidelobe of a single
       component. One burst with default seeds makes the lanes reverse on either side
       of bit 10 of their word count, where rev_pos bit 15 changes, and each template
       component is sent alone on every lane, three leading periods only, with the
       peaks swept over all 32 correlator offsets.
     - S3
   * - lane_reset
     - Each lane reset alone at its minimum length, in mid-traffic and in mid-burst, and
       one lane clock drifting through a slip in each direction. Data order, repeats,
       skips, the SLIP bits and re-centring are checked, and the other lanes must be
       untouched.
     - R3
   * - core_reset
     - The core reset alone at its minimum length, in mid-traffic and during an AHB
       command. Every record must then read zero, the first grants must be seeded with
       defaults and zero taps, the caught command must end with ERROR and the AHB
       registers must keep their values. A grant is offered in the first cycle in which
       mac_grant_ready is high. core_rst_n then falls 10, 100 and 300 ps after the edge
       that offers a grant, and 10 ps after one that offers a seed beat. Wherever it
       leads the next edge by the time that the interface gives, mac_grant_ready must
       be 0 at that edge, and the equalizer's qualifiers from the edge after.
     - R3, R4, S4, S5
   * - ahb_reset
     - hresetn alone at its minimum length, in each cycle of a record write followed by
       a configuration commit. No request may be created or replayed, the record must
       hold the last completed write, and an AHB transfer in the first hclk cycle after
       the reset is served. From the second and third hclk edge after hresetn, the
       counts and STATUS must read as in the core, a miss during the reset included,
       CONFIG_COMMIT and a RECORD_CMD read must end with OKAY, and STATUS_CLEAR must
       clear MISSED. CONFIG_COMMIT is then cut by hresetn 10, 45 and 80 core cycles after
       its write while a burst holds the shadows, and 8 cycles after it with none, and
       the next grant must be taken and follow the committed configuration.
     - R4, S5
   * - reset_sweep
     - All three kinds of reset at their minimum lengths, alone and together, asserted
       in each cycle of a toggle transfer and of a Gray pointer update, with clock
       phases drawn from the seed. After each, the block must be in the state that the
       interface gives for that reset.
     - S5, the reset rules
   * - writeback
     - The same ONU granted 12 cycles before its next burst while its write-back is
       pending, a recall and a commit in one cycle, an AHB record access behind a
       recall, and a state commit with a tap commit in one cycle. Seeds and taps must
       come from the newest complete source, and commits keep burst order. Four
       write-backs pending at once fill the queue, and a fifth grant must wait until the
       first record is in. Every SRAM of the records is read back.
     - R5
   * - taps
     - Late taps, then random tap handshakes. First the equalizer stalls past TAP_WAIT
       and returns late, with and without a newer write-back of the same ONU pending.
       It also sends a record that matches no entry and leaves one entry unanswered.
       Commits, drops, losses and the DROPPED and LOST counts are checked, and a recall
       whose burst is never answered must leave the committed taps of its ONU in place.
       Then eq_tap_out_ready and eq_tap_in_valid toggle at random. Every beat, its
       order and its tag are checked, and grants must wait while seed beats are still
       to be taken. In every run eq_tap_in_ready must be high once the inbound channel
       has been idle for 4 cycles after the first configuration commit.
       ``+test=late_taps`` and ``+test=tap_handshake`` run either part alone.
     - R6, R9
   * - control
     - The register map (every reset value, read-only and unmapped addresses, a size
       other than a word), a configuration commit during a burst, GRANT_ENABLE, and
       grants that wait for mac_grant_ready. A grant accepted with 9 cycles of lead left
       must be seeded in time, and one with 8 must be closed as missed at once and leave
       its ONU's record unchanged. A grant with a lead of 4,200 cycles and a burst at a
       threshold of 0 must be refined as the model is, and so must a second burst at
       threshold 0 right after it, whose search starts from cleared hit counters.
     - S6
   * - detection
     - Preamble detection in six parts, each from power-up. The rotation part sends
       12 bursts at random polarization rotations and carrier phases, A = 40 LSB and
       2 LSB of noise, at a threshold of 400. The rotation_dc part sends 30 such bursts
       with lane dc of up to 6 LSB and 3 LSB of noise at 1,000. The quiet part sends
       the rotation part's bursts 8 to 64 words later, with idle noise drawn
       uniformly from -20 to +20 LSB on every lane until the preamble, and a search
       that keeps the integration guide's rule with 4 cycles to spare (the bench
       does not predict a report within 3 cycles of the deadline). The quiet_long
       part does the same with 36 leading periods, the most that the guide allows.
       The edges part sends 50 noiseless bursts drawn sample by sample, each of
       which puts one lane at an edge of the phase decision: a probe whose fit
       passes the acceptance test with no margin or fails it by one, at each
       scale and with dc; an anchor word at the edge of the loud or the change
       test; a threshold at the metric of the last leading period, or one above
       it; a reversal sum at its limit, or one step past it, also with the lane
       carrying another lane's component. Each edge is put on every lane in
       turn, and each burst must end as it was built, refined or missed, with
       the decision that its probe was built for. The noise part offers 10 grants without a burst on noise of up to
       20 LSB at 400, and runs last because it can end at the error limit. A rotated burst is owed the exact
       reversal where, at each lane's template phase, three successive leading periods
       reach the threshold, no later leading period reverses there and the inverted
       period does. Every owed burst must be refined with every lane reversed exactly
       at the end of its inverted period, and every grant without a burst must be
       closed as missed at its deadline. Each part is judged
       over its own bursts and prints its own figures, and a part that never started
       fails the run. ``+test=rotation``, ``+test=rotation_dc``, ``+test=quiet``,
       ``+test=quiet_long``, ``+test=edges`` and ``+test=noise`` run one part
       alone.
     - R1, S2, D1, D2, D5, D6, D11, D12, Q1

The store protocol is also model-checked outside CI (``make model``), with two ONUs in
a model of the messages and a model of the store pipeline, cycle by cycle
(Redondo-BurstAcq store protocol). Every counterexample becomes a case of the
writeback or taps run.

Figures
-------

Runs print their figures as ``FIGURE name value`` lines. The sign-off takes
samples_per_cycle from the workload run and the worst value of each latency over all
runs.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - figure
     - measured as
     - limit
   * - samples_per_cycle
     - Valid samples leaving on eq_sample_data per core cycle, from the first cycle in
       which eq_sample_valid is high to the end of the workload run.
     - 128 at least
   * - refine_latency_cycles
     - Cycles from the output word that holds the last window sample of the latest lane
       to the first output word corrected with the refined values, for the worst of the
       run's bursts.
     - 48 at most
   * - seed_latency_cycles
     - The larger of the cycles from acceptance to the first seed beat offered and
       the remaining lead of a tight grant (below) whose first burst word carried its
       seeds, for the worst of the run's grants.
     - 9 at most

The testbench finds the first refined word by comparing the output with the model's
output under the seeded and under the refined coefficients, so every burst that is
measured must have refined values that differ from its seeds.

The seeds can be seen at the ports only in the burst's first word, and a grant with
less lead left is closed by design, so the seed latency is measured with tight
grants, accepted with exactly 9 cycles of lead left. The workload and control runs
each send tight grants, and fail if such a burst's first word is not corrected with
its seeds.

Assertions
----------

The sign-off's crossing check proves the structure of each crossing but not Gray
coding, data stability or reset behaviour between domains. These checks cover them
in every run:

- The Gray write pointer changes in at most one bit per lane cycle (an assertion in
  the RTL).
- The held configuration, command and record data and clear_sent do not change while
  their request toggle is outstanding, hresetn included (a check of the testbench).
- The read data and status held for hclk change in the core only when it takes a
  request (a check of the testbench).

Reset behaviour between domains is covered by the lane_reset, core_reset, ahb_reset
and reset_sweep runs. No multicycle or false path inside one clock is planned. One
that is added later needs an assertion here that proves it.

Project checks
--------------

These checks cover what the sign-off command does not measure. Each fails when a
report, file or section that it reads is missing or a line cannot be parsed, and each
is seen to fail once on the bad input listed before it is trusted.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - check
     - what it shows
     - bad input
   * - scan shift
     - On the final netlist of each level in shift, a pattern shifted into each of the
       40 chains comes out unchanged after the chain's length, and no chain holds more
       than 2,000 registers.
     - a netlist with one chain hop cut
   * - four-state simulation
     - A short run from an unknown start on the RTL and the final netlist, with every
       reset at its minimum length. No control output (mac_grant_ready,
       eq_tap_in_ready, eq_tap_out_valid, eq_sample_valid, eq_sample_burst,
       ahb_hreadyout, ahb_hresp, scan_out) may be unknown after the resets end.
     - an RTL copy with the reset of one control register removed
   * - random start
     - The reset_sweep run on the RTL from three random two-state start states.
     - an RTL copy in which the core reset does not clear the hclk end of the command
       handshake
   * - flat timing
     - The top's netlist linked with the four partition netlists, each partition's
       parasitics read under its instance name, in func and shift at the slow and fast
       corners. No setup or hold slack may be negative, boundary paths included.
     - the same run with the core_clk period cut by a fifth
   * - clock trees
     - From the flat run, the insertion and skew of every tree and the arrival of the
       port registers, against the targets (Redondo-BurstAcq clocking, Clock trees).
     - a target set below the measured value
   * - Gray buses
     - For each of the eight Gray pointer buses, the spread of its bits' arrival and its
       longest delay, against the bounds (Redondo-BurstAcq clocking, Crossings). The
       report is also a hand-off view.
     - a bus missing from the timing report
   * - utilization
     - A partition's cells and taps over its core, and the top's own cells and taps plus
       the SRAMs over the die less the partition outlines, each at most 62%.
     - a placed design with its outline shrunk
   * - SLVT share
     - SLVT cells are at most 28% of the cells of each level.
     - a netlist mapped to SLVT alone
   * - channels
     - Plain channels between partitions are at most 10 um wide.
     - a floorplan with one partition moved east
   * - IR drop per level
     - Each level's drop stays within its share (Redondo-BurstAcq integration, Power),
       and the top's drop at a partition's supply pins plus the partition's own drop
       stays within the block's limit.
     - a drop report of one level left out
   * - floorplan and scan settings
     - On each placed design in CI: utilization, keep-outs, pin sides, macro
       orientation, chains and routing layers against the floorplan document.
     - a placed design with one SRAM turned the wrong way

Sign-off checks
---------------

The sign-off command covers the rest at each level, the partition before the top.

==========================================  ==================================================
checks                                      what they cover in this design
==========================================  ==================================================
bench                                       the twelve runs on the RTL
gatesim                                     the same runs on the synthesized and final
                                            netlists, from three random starts and from all
                                            ones. The random starts also fill the SRAMs,
                                            which is the power-up case of S4.
coverage, mutants                           90% of lines and branches over all runs, and the
                                            share of planted faults that the runs catch
equiv, rtl                                  the final netlist against the synthesized one and
                                            against the RTL, with scan held off
structure                                   no latch but the lockup latches, which are listed
                                            with their reason, and no loop or floating net
crossings                                   the scheme and structure of every crossing in the
                                            clocking document
corners, parasitics, slack                  setup and hold in func and shift at the slow and
                                            fast corners, with extracted parasitics
clocks, electrical, sdc                     built trees, port registers near the mean arrival,
                                            slew and load limits, and constraints no easier
                                            than the limits
constrained, exceptions                     a bound on every crossing and asynchronous input,
                                            and a written reason for every exception
placement, macros, grid, routing, antenna   legal placement with taps, SRAMs and partitions on
                                            the grid, supplies connected, clean routing
power, ir                                   power on the workload run and the static drop of
                                            each level within its share
drc, lvs                                    the kit's rule deck and LVS on the GDS
goals                                       the three figures above
levels                                      the partition's own passing run before the top's
==========================================  ==================================================

The top's sign-off times each partition through its timing view, so paths inside a
partition and the boundary paths with the partition's real clock tree are judged only
by the flat timing check.

Where the checks run
--------------------

On every landing, CI runs the sign-off's lock, design and bench checks at both levels,
its early checks on each level's placed design, the flow at full size through
detailed routing, the equivalence check of that flow's last netlist, and the floorplan
and scan settings check. ``make signoff`` rebuilds every level from a clean checkout
and runs the whole sign-off and the project checks, and ``make model`` runs the store
protocol models. Both run outside CI.

Status
------

The floorplan and scan settings checks of both levels and the message model of the
store protocol have been written. All twelve runs pass on the RTL at both levels and
print samples_per_cycle 128, refine_latency_cycles 46 and seed_latency_cycles 9. In
the detection run at seed 1 all 12 rotation bursts, the 15 owed rotation_dc bursts
and all 12 bursts of the quiet and quiet_long parts are refined with every lane at
its reversal, every edge burst ends as it was built, and all 10 grants of noise are
missed. The quiet part fails on the RTL before the search that runs until the report
and passes after it at seeds 1 to 12 (run detection_rtl_2). Coverage and mutants are
those of the whole sign-off runs:

=====================  ==============  ==============  ===================================
level                  lines           branches        mutants caught (all, control)
=====================  ==============  ==============  ===================================
bacq_lane              99.7%           99.1%           27 of 30, 16 of 20
bacq_top               99.2%           97.8%           25 of 30, 16 of 20
=====================  ==============  ==============  ===================================

The lane's figures count its unit testbench (``tests/unit/lane_tb.sv``), an extra
bench that sign-off does not count at a release (run lane_signoff_11). The system
bench alone catches 26 of 30 and 18 of 20 of the lane's mutants, which meets both
bars (run lane_mutants_2), since the detection run's edges part takes the phase
decision's edges. The top misses its bar over all mutants by one (run
top_signoff_17, a listed miss). Of its five survivors, the anchored flag of a
partition's peak search and the test pin of the AHB slave's configuration clock
gate leave the behaviour unchanged, and a solver search step, a digit of a store
slot timer and a bit of one template's check sum in lane 2's reversal test are not
reached. The last one fails the edges part in the simulator, with the same change
made by hand in lane 2 for each template, and survives in sign-off's run; the
difference has not been found. Burst control carries no mutant there, because the
model of its weight write does not run as written (runs/top_mutants_1.rst).

At the lane the uncovered lines and branches are the accumulators' second wrap of
the rotation amount, which no rotation needs, and a window that ends before the
lane's report, which the timing of a detection never allows. At the top the same two
stay uncovered, with the same-cycle load and swap of the lane's coefficients, which
burst control never issues, and eleven more branches that were not reviewed one by
one: the default arms of three case statements, a refine of zero weight in burst
control, the solver's skew spread over its limit, and else arms in the AHB slave's
commit launch and load, in burst control's state commit and in the store's grant
and record arbitration (runs top_signoff_14 and top_signoff_17). Unit testbenches of single modules, such as the solver and
the lane, supplement the runs above.
