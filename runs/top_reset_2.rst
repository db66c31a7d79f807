Top slew ECO after the reset repair (top_reset_2)
=================================================

The first whole sign-off run on ``top_reset_1`` stopped early: its *electrical*
check failed on one net, and the machine ran out of memory with the lane's run
beside it, which ended that run and one of the top's proof steps. The net is one
span of the repeater chain from the top's scan_out[0] gate, at the east end of its
chain, to the port at the west end of the south edge::

    fail slew/func/SS: 2 pins over; worst load_slew132161/A 0.5104 ns (at most 0.32), load_slew132160/Y 0.399 ns (at most 0.32)
    fail slew/shift/SS: 2 pins over; worst load_slew132161/A 0.5104 ns (at most 0.32), load_slew132160/Y 0.399 ns (at most 0.32)

The span is 48 um long and extracts at 48 fF, driven by a BUFx2. The setup ECO
repairs slew and load in functional mode, where scan_mode holds the scan_out gates
at 0, so the timer gave this chain no slew and the repair passed it by. In shift the
flow's own check sees the same two pins over their limit.

The flow now has a slew ECO after the threshold ECO. It reads the DEF's extraction
of the threshold ECO's result in shift mode and gives the driver of each net over
its slew or load limit the strongest buffer of its threshold. Here that was one
driver (``load_slew132160``, BUFx2 to BUFx12f). Two trials that ran a general
repair of slew, load and long wires in this stage instead were not kept. The first
buffered 258 nets across the store and left its SRAM write paths 35.7 ps short in
functional mode at the routed-level gate. The second, with the wire length limit
lifted, repaired 8,117 nets.

=================================  ======================  ======================
figure                             top_reset_1             top_reset_2
=================================  ======================  ======================
setup / hold, func (gate)          +6.6 ps / +5.0 ps       +6.6 ps / +5.0 ps
setup, shift SS (gate)             +338.1 ps               +338.1 ps
nets over slew or load in shift    1                       0 (sign-off)
cells                              174,884                 174,884
router DRC, wiring faults          0, 0                    0, 0
=================================  ======================  ======================

The final DEF has MD5 ``deec082e``. Sign-off's figures are in ``top_signoff_9``.
