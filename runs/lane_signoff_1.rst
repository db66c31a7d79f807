Lane sign-off, first run
========================

The first whole sign-off of ``bacq_lane`` ran on the routed lane of run
``lane_route`` (configuration at commit 58314fc, design at 4eeb3be), with
``signoff run signoff/bacq_lane.toml -j 4``. It took 23 minutes. The layout side
passed: placement, routing, DRC, LVS, the power grid, parasitics, every setup and
hold item in both modes at SS and FF, the clock checks and the constraint checks.

Verdict lines::

    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           fail drop/VDD: 0.93486 % (at most 0.8), 6.54 mV at _114796_ (61.722, 79.11)
                       fail drop/VSS: 0.97743 % (at most 0.8), 6.84 mV
    FAIL  electrical   fail port_buffers: 269 ports meet logic with no buffer or pad between
    FAIL  equiv, rtl   scan_out and 11,705 registers' next states differ (scan_en not held)
    FAIL  structure    1 latch not listed: scan_lockup_1_0
    FAIL  crossings    2,056 crossings with no entry (write pointer, words, lane reset)
    FAIL  bench        run/test=mixing, run/test=skew
    FAIL  gatesim      from all ones: assertion recall_after_commit in u_store fires
    ERROR coverage, mutants  need every bench run to pass
    SIGNOFF FAIL bacq_lane (not signed off)

    figures: bench_samples_per_cycle=128 bench_refine_latency_cycles=46
    bench_seed_latency_cycles=9 synth_cells=69258 die_area_um2=18840
    cell_area_um2=11396 power_mw=31.326 setup_slack_ns=0.017776
    hold_slack_ns=0.004663

Causes and what followed:

- Structure, crossings, equivalence and the RTL match failed on missing settings,
  not on the layout: the lockup latch, the three elastic-buffer crossings and the
  scan hold-off were added to the configuration (commits 58314fc and ced4e67).
- The static drop is 0.93% on VDD and 0.98% on VSS against the partition's 0.8%
  share, at 31.3 mW. The grid has M6 pins only over 18 shapes; more M6 straps or
  pins are the next step. It stays open.
- The 256 ADC inputs and 13 other ports reach flops with no buffer. The capture's
  falling-edge margins were derived without one; a port buffer must be added and the
  margins timed again. It stays open.
- The two bench runs and the gate simulation from all ones fail on the RTL and the
  bench, not the layout (the assertion fires before reset has acted). They stay open.

Not checked: the record of figures (``runs/signoff.csv`` is not written yet).

Follow-up run of the logic checks
---------------------------------

With the settings added, ``--only structure,crossings,equiv,rtl`` on the same layout
(configuration at ced4e67) passed all four::

    PASS  structure, crossings (5 of 5), equiv, rtl (6 of 6)
    note: not a full proof: 207 of 35417 compare points rest on 20000 random cycles
