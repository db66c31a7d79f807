Top sign-off, first runs
========================

These runs judged the routed top of the integrated build ``top_integrated_1``
(RTL and flow of commit ``4bb4e9c``, the partition of ``lane_route_2``). A whole
run (``signoff run signoff/bacq_top.toml -j 4``) was started first. It was killed
by the machine's memory limit after about 25 minutes, while two 14 GB processes
of another sign-off run shared the machine::

  Out of memory: Killed process 13916 (python3) total-vm:22719128kB, anon-rss:18361316kB

The items it had finished all passed. The layout and timing items then ran as one
``--only`` run with two jobs, and the constraint items as another. Both were still
in their per-corner timing audits when the machine's disk filled at 21:30 and
stopped them, so routing, clocks, sdc, constrained and exceptions have no verdict
on this layout. CI's early run of the placed top passes sdc, constrained and
exceptions.

Results
-------

===========  ======  ==========================================================
item         result  figures and notes
===========  ======  ==========================================================
lock         pass
size         pass    99,283 synthesized cells against 114,000
design       pass
structure    pass    one lockup latch and 21 unread inputs, listed
equiv        pass    scan held off; scan outputs not compared
grid         pass
placement    pass
macros       pass    13 SRAMs and 4 partitions
parasitics   pass
corners      pass    one set of RC rules serves SS and FF
slack        pass    42 of 43 items; the 43rd failed only on a pending row that
                     no longer had a miss under it
electrical   fail    1,037 ports meet logic with no buffer between
===========  ======  ==========================================================

Worst slacks read from the timing reports:

=====  ======  ==========  ==========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  ==========
func   SS      +7.2        +21.3
func   TT      +34.1       +12.2
func   FF      +88.0       +7.1
shift  SS      +298.5      +21.3
shift  TT      +429.8      +12.2
shift  FF      +501.7      +7.1
=====  ======  ==========  ==========

The routed-level gate had read +6.7 ps of setup at SS and +7.1 ps of hold at FF on
the same layout, so the DEF's extraction agrees with sign-off's within a
picosecond. The first routed top of ``runs/top_route_1.rst`` had failed this
item by 410 ps.

Port buffers
------------

Sign-off wants a buffer between every port and the logic or block behind it::

  fail port_buffers: 1037 ports meet logic with no buffer or pad between:
    adc_data0[0], adc_data0[100], ...

A trial (``top_port_buffers``) buffered every signal port after global placement,
as the partition's flow does, with 2,705 BUFx2 kept from later repairs. It routed
with no violation and no unbuffered port, but setup at SS fell to -34.8 ps before
the setup ECO and to -172 ps after it, with the store's skid registers and the
seeds among the worst ends. The change was not kept, and the item stays open in
``signoff/pending``.

Crossings
---------

A separate run of the crossing check on the integrated build, with the top's
crossing settings, passed all 10 items. The scan_in and lane reset entries are
taken on their reasons and not verified.

What failed or went unchecked
-----------------------------

- The whole run did not complete, so bench, coverage, mutants, gatesim, rtl,
  power, ir, drc, lvs, routing, clocks, sdc, constrained, exceptions,
  levels, goals, faults and record were not judged on this layout in this run.
  Crossings passed in a run of their own (above). Bench, coverage and mutants run
  in CI on the RTL.
- An early run of the CI's placed top failed ``constrained``: the false path from
  scan_in into the partitions' lane_clk chain heads left a crossing without a
  bound. scan_in is now an asynchronous input bounded to 711 ps, like the resets.
