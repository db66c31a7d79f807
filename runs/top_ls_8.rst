The top on the partition with the new search (top_ls_4 to top_ls_8)
===================================================================

The partition's search now runs until its report (``lane_ls_2``), which changed the
partition's timing views, so the top was laid out anew on them. The top's own RTL
was that of ``top_ls_3`` at first. The runs below found three causes of setup
misses at SS, each mended at its source, and one weakness of the routed repair.

========  ==========================================  ===============  =========================
run       change                                      worst, routed    where
========  ==========================================  ===============  =========================
top_ls_4  none (the flow of ``top_ls_3``)             -19.3 ps         u_burst.commit[0] to
                                                                       mac_grant_ready
top_ls_5  commit_pending in a register (``007f413``)  -193.2 ps        u_store.slot_valid[0] to
                                                      (threshold ECO)  mac_grant_ready
top_ls_6  the ready decision kept west (``2dfde7c``)  -19.8 ps         core reset to
                                                                       u_ahb.cmd_wdata
top_ls_7  command start without the reset             -38.0 ps         SRAM 12 write data
          (``21ed44f``)                               (threshold ECO)
top_ls_8  weak buffers sized up (``5486800``)         +5.0 ps          
========  ==========================================  ===============  =========================

The grant's ready decision
--------------------------

mac_grant_ready's register sits in the west part beside the MAC pins, and its
decision reads burst control's commit state and the store's write-back slots. In
``top_ls_4`` the path from the commit state register, 3.5 um from mac_grant_ready's
register, ran through 20 buffers of about 25 ps each, because the decode gates of
the decision had been placed far from both. The decode became a register of its
own in burst control, and ``top_ls_5`` then lost 193 ps on the same decision from
the store's slots::

    u_store.slot_valid[0] (261.0, 92.6 um) -> remap87170 NAND2 (736.6, 91.3 um)
      -> u_burst.mac_grant_ready (248.2, 86.9 um): -193.2 ps at SS

The placement gives each unnamed cell the part of most of its neighbours, and a
gate of the decision that also reads the store's east registers went to the east
part. The decision's fan-in, up to registers, ports and nets of more than 8 pins
(17 cells), now stays in the west part with its register. The placed top read
-71.9 ps against -140.9 ps in ``top_ls_4``.

The command start
-----------------

In ``top_ls_6`` the routed top missed by 19.8 ps on the core reset's fan-out into
the enable of the AHB slave's 140 command registers: a command's start included the
synchronized core reset, whose tree is large. A second setup ECO round from the
extraction of the first was tried and not kept, since its new wires, once routed,
left the same ends at -68.8 ps. The start now leaves the reset out, because the
reset of command_active alone keeps a command from starting and the command
registers are read only while it is set.

The routed repair's weak buffers
--------------------------------

``top_ls_7`` ended 38.0 ps short at SS into SRAM 12's write data. The routed setup
repair had put two BUFx2 on long wires of that path, which the router then made
longer than the repair's estimate: their output slews were 106 and 170 ps. The skew
ECO now gives each buffer below BUFx6f on a path that misses by more than a clock
delay can mend, and whose output slew exceeds 80 ps, the BUFx6f of its threshold.
It sized those two.

Results
-------

======================================  ============  ============  ============
figure                                  top_ls_3      top_ls_4      top_ls_8
======================================  ============  ============  ============
placed setup, flow                                    -140.9 ps     -71.9 ps
after the clock tree                                  -189.8 ps     -22.3 ps
routed-level gate, setup ss_func        +2.1 ps       -19.3 ps      +5.0 ps
routed-level gate, hold at FF           +3.5 ps       +5.8 ps       +7.0 ps
shift setup SS / FF                                                 +330.3 / +619.8 ps
cells, final                            183,365       176,327       181,964
router violations in the final layout   0             0             0
======================================  ============  ============  ============

The final DEF's MD5 begins ``65cffcfe``. Every run here is deterministic at 4
threads, and ``top_ls_5`` was stopped after its threshold ECO.

What went unchecked
-------------------

- A clean checkout has not rebuilt ``top_ls_8`` byte for byte in this round.
