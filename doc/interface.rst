Redondo-BurstAcq interface
==========================

This document gives what is seen at the ports and registers of ``bacq_top`` and of
the lane partition ``bacq_lane``, fully enough to verify the design from them. The
behaviour behind the ports is defined in the specification (Redondo-BurstAcq
specification). Times are in cycles of the clock that the port belongs to.

Ports of bacq_top
-----------------

===================  =====  =====  =========  =============================================
port                 width  dir    clock      function
===================  =====  =====  =========  =============================================
core_clk             1      in     --         core clock, 1.40625 GHz
core_rst_n           1      in     async      core reset, active low
lane_clkN            1      in     --         forwarded clock of ADC lane N (N = 0 to 3)
lane_rst_nN          1      in     async      reset of lane N's capture side, active low
adc_dataN            256    in     lane_clkN  32 samples, sample k in bits [8k+7:8k], 0 oldest
eq_sample_data       1024   out    core_clk   corrected words, lane N in bits [256N+255:256N]
eq_sample_valid      1      out    core_clk   all four words are valid
eq_sample_burst      1      out    core_clk   first word of a burst
eq_tap_out_data      192    out    core_clk   seed tap beat
eq_tap_out_onu       8      out    core_clk   ONU of the record
eq_tap_out_valid     1      out    core_clk   beat offered
eq_tap_out_ready     1      in     core_clk   beat taken
eq_tap_in_data       192    in     core_clk   converged tap beat
eq_tap_in_onu        8      in     core_clk   ONU tag
eq_tap_in_valid      1      in     core_clk   beat offered
eq_tap_in_ready      1      out    core_clk   beat taken
mac_grant_data       64     in     core_clk   grant fields
mac_grant_valid      1      in     core_clk   grant offered
mac_grant_ready      1      out    core_clk   grant taken
hclk                 1      in     --         AHB clock, 500 MHz
hresetn              1      in     async      AHB reset, active low
ahb_h*               --     --     hclk       AHB-Lite slave, 32-bit data, 16-bit address
scan_en              1      in     --         scan shift enable
scan_mode            1      in     --         test mode, clocks every flop from core_clk
scan_in              40     in     core_clk   chain inputs in shift
scan_out             40     out    core_clk   chain outputs in shift, 0 otherwise
===================  =====  =====  =========  =============================================

Every output comes straight from a flop and every input goes straight to one, the
scan ports aside. mac_grant_ready also passes an AND with core_rst_n (see Resets). In
functional mode scan_en and scan_mode are 0.

Transfers on a valid and ready pair follow the usual rule: a beat moves in a cycle in
which both are high. An offered beat (valid high) stays unchanged until it is taken.

Sample stream
-------------

After reset the elastic buffers centre and eq_sample_valid rises. From then on one
word leaves every cycle on every lane, back-to-back bursts included, so the stream
carries 128 samples a cycle. A slip of a lane's elastic buffer repeats or drops one
word of that lane and sets its SLIP status bit. eq_sample_valid is low, and the data
zero apart from the first cycle of a core reset, while any lane's buffer is not
centred.

Each word leaves 12 core cycles after it is read from the elastic buffer. The I
lanes leave as corrected. The Q lanes leave as ``Q - quad * I`` of their
polarization. eq_sample_burst is high with the first word of each burst that is not
closed as missed at once. The first
word corrected with the refined coefficients follows the last word of the estimation
window by at most 48 cycles (refine latency), on all lanes at once.

MAC grants
----------

mac_grant_ready is high in a cycle when a grant can be accepted: the core is out of
reset, the store is initialised, CONTROL.GRANT_ENABLE is 1 in the committed
configuration, no burst holds the shadow registers, no configuration commit is
pending, the recall buffer holds no beat still to be taken, and the write-back queue
has a free entry. The condition is registered, so
ready never depends on mac_grant_data or mac_grant_valid in the same cycle.

The lead time counts from the first cycle in which the grant is offered. The seeds of
an accepted grant are in effect for the word read in cycle ``v + lead``, where v is
that first cycle, and the first tap beat is offered 4 cycles after acceptance. A grant
whose remaining lead at acceptance is below 9 cycles is accepted and closed as missed
at once. A grant is accepted in the first cycle in which ready and valid are both
high; the MAC must hold it unchanged until then. A core reset ends the grant channel
as it ends the tap channels: the MAC must withdraw a grant that it is offering when a
core reset starts or during one, and offer it again after the reset.

The seed latency, from acceptance to seeds in the shadow registers and the first tap
beat offered, is at most 9 cycles.

Tap channel
-----------

A record is 8 beats of 192 bits, beat 0 first, with the ONU tag constant over the 8
beats.

*Out (seeds).* Each accepted, not missed grant sends the ONU's taps as one record,
beat k being tap bits [192k+191:192k] of the recalled record. eq_tap_out_valid stays
high from the first beat to the last while the equalizer takes beats, and the next
record waits until the previous one has been taken. The recall buffer holds one
record; a grant is not accepted while its record would overwrite beats not yet taken.

*In (converged taps).* The equalizer returns one record per burst with the tag it was
seeded with. eq_tap_in_ready is low during core reset and the store's
initialisation, and otherwise high whenever the inbound stage can take a beat. After
a record's last beat it takes two beats of the next record and can then stay low for
up to 10 cycles while the record is matched and written, or 7 cycles when neither a
recall nor an AHB record access to a tap SRAM meets that write.
Beats of one record must be sent in order and without another record's beats between
them. A core reset ends both channels: the equalizer must discard a record that it was
sending and the seeds it was taking, because the inbound stage has no first-beat marker
and takes the next beat after reset as beat 0.

With the minimum remaining lead of 9 cycles the first seed beat is offered before the
burst's first word, but the last of the 8 beats can follow it (at g + 11 at the
earliest), so the equalizer must be able to take its seeds while the burst starts. The outcome of a complete record follows the write-back queue rules in the
specification.

AHB-Lite slave
--------------

The slave takes single word transfers (ahb_hsize 2). HBURST and HPROT are not used.
Register accesses complete with no wait state. The two command registers
(CONFIG_COMMIT and RECORD_CMD) hold the transfer with ahb_hreadyout low until the
core has done the command, and then end it with OKAY. A command that a core reset
catches, or that is issued while the core is in reset, ends with the two-cycle ERROR
response. A write to a read-only register or an address outside the map is ignored
and ends with OKAY; such a read returns 0. A transfer with ahb_hsize other than 2
ends with ERROR.

Register map
~~~~~~~~~~~~

=======  ================  ======  ==========  =============================================
offset   name              access  reset       fields
=======  ================  ======  ==========  =============================================
0x000    ID                RO      0x42410001  design identifier
0x004    CONTROL           RW      0           [0] GRANT_ENABLE
0x008    STATUS            RO      --          see below
0x00C    STATUS_CLEAR      WO      --          1 clears the matching sticky STATUS bit
0x010    MISSED_COUNT      RO      0           [15:0] bursts closed as missed
0x014    DROPPED_COUNT     RO      0           [15:0] tap records dropped
0x018    LOST_COUNT        RO      0           [15:0] write-back entries removed unanswered
0x020    THRESHOLD         RW      0x1FFF      [12:0] detection metric threshold
0x024    WINDOW            RW      0           [1:0] K - 1
0x028    TARGET            RW      64          [6:0] target amplitude T
0x02C    TAP_WAIT          RW      1024        [15:0] write-back wait in core cycles
0x040    TEMPLATE_LO(j)    RW      0           0x040 + 8j: [31:0] bits 31:0 of tpl_j
0x044    TEMPLATE_HI(j)    RW      0           0x044 + 8j: [12:0] bits 44:32 of tpl_j
0x080    MINV(i, j)        RW      0           0x080 + 4(5i + j): [23:0] signed entry
0x100    CONFIG_COMMIT     WO      --          any write: copy the configuration to core
0x110    RECORD_ONU        RW      0           [7:0] ONU of the record access
0x114    RECORD_SRAM       RW      0           [3:0] SRAM 0 to 12
0x118    RECORD_CMD        WO      --          1 read the row into RECORD_DATA, 2 write it
0x120    RECORD_DATA(i)    RW      0           0x120 + 4i: bits [32i+31:32i] of the row
=======  ================  ======  ==========  =============================================

STATUS bits: [0] STORE_BUSY (initialisation running), [1] CORE_RESET (the core is in
reset), [2] COMMAND_BUSY, [7:4] SLIP of lanes 0 to 3 (sticky), [8] MISSED (sticky),
[9] DROPPED (sticky), [10] LOST (sticky). STATUS and the counts are copied from the
core at least every 32 hclk cycles, also while hresetn is low, so a read can be up to
that old, the first read after hresetn included. STATUS_CLEAR bits 4 to 10 clear the
sticky bits in the core, and a STATUS_CLEAR acts in the core within 8 hclk cycles of
its write. The counts stop at 65,535. Bits outside a register's fields read 0 (MINV
reads back zero-extended).

Configuration (CONTROL, THRESHOLD, WINDOW, TARGET, TAP_WAIT, TEMPLATE, MINV) is held
in hclk registers and takes effect only when CONFIG_COMMIT copies it to the core.
The commit copies the registers as they stand when it is sent, and the core loads
that copy, so a commit that hresetn cuts off still loads the configuration that was
committed. The core delays the commit until no burst holds the shadow registers and
then loads the lanes' configuration chains (65 beats) before it acknowledges. A
RECORD_CMD read replaces RECORD_DATA with the row; a write stores RECORD_DATA into
the row. RECORD_SRAM 13 to 15 and RECORD_CMD values other than 1 and 2 change
nothing, and the command ends with OKAY; a read of SRAM 13 to 15 returns 0.

Resets
------

=============  ==============  =============================================================
reset          minimum length  what it does alone
=============  ==============  =============================================================
core_rst_n     16 core cycles  Resets every core_clk flop of the top and of the partitions'
                               core side, and the committed configuration to its reset
                               values (GRANT_ENABLE 0). The elastic buffers re-centre. The
                               store then clears every record (256 cycles). A pending AHB
                               command ends with ERROR; the hclk registers keep their values.
                               Ports: mac_grant_ready falls with core_rst_n and is 0 at
                               an edge that core_rst_n leads by at least 550 ps. A grant
                               at an edge with less lead may be taken and lost.
                               eq_tap_in_ready, eq_tap_out_valid, eq_sample_valid and
                               eq_sample_burst are 0 from the second edge of the reset,
                               so a tap beat at the first edge may be taken and lost,
                               like the rest of a record that the reset ends. All five
                               stay 0 until the logic behind them is ready again.
lane_rst_nN    16 lane cycles  Resets lane N's capture and write side. Lane N's output is
                               invalid, and eq_sample_valid low, while the reset lasts as seen
                               in core_clk. Lane N then re-centres. Nothing else changes; a
                               burst in progress is likely missed.
hresetn        16 hclk cycles  Resets the AHB registers to their reset values. A command in
                               progress in the core completes there but is not acknowledged,
                               and a commit loads the configuration that it carried. A
                               command written after the reset waits until that one is done.
                               The core's status, counts and sticky bits are not touched.
                               ahb_hreadyout is high during reset.
=============  ==============  =============================================================

The lengths cover each reset's synchronizer in its own domain and in every domain it is
synchronized into, and the deepest pipeline it clears. A reset may be asserted at any
time, also in the middle of a transfer between clocks. Each reset ends for the logic
behind a port when its synchronizer releases, on the second rising edge of the
domain's clock after the pin rises. The first access after each reset ends is served
normally: an AHB transfer whose address phase starts on that second edge of hclk
(the system releases the bus master from the same synchronized reset, so it can't
start earlier), or a grant in the first cycle in which mac_grant_ready is high. For
AHB commands a core reset passes the core's synchronizer and then the hclk one, so a
command whose address phase starts on the first or second hclk edge after core_rst_n
rises may still end with ERROR.

Where requests meet
-------------------

=============================================  ================================================
requests                                       outcome
=============================================  ================================================
recall and commit in one cycle                 recall first; the recall takes the unwritten
                                               commit of its ONU from the commit buffer.
                                               A tap record whose last beat is taken at
                                               g - 6 or earlier is part of the recall of
                                               a grant accepted in g; one whose last beat
                                               is taken at g - 5 or later is not
recall and AHB record access                   recall first; the AHB access sees the SRAM after
                                               every recall and commit accepted before it
commit and AHB record write of one row         in the order they were accepted; the later wins
state commit and tap commit                    different SRAMs, both in one cycle
two tap records of one ONU                     each follows the write-back queue rules, in
                                               arrival order
config commit during a burst                   waits until the shadows are free; grants are
                                               held off meanwhile
grant while the shadows are busy               waits (ready low); the wait counts against lead
refined swap                                   all lanes and both correctors in one cycle, at
                                               one word boundary
AHB access and a command in progress           a command holds the bus with ahb_hreadyout
                                               low, so this meets only a command that
                                               hresetn left running in the core: a new
                                               command waits behind it; register reads
                                               are served
=============================================  ================================================

Lane partition ports
--------------------

===============  =====  ===  =========  ==================================================
port             width  dir  clock      function
===============  =====  ===  =========  ==================================================
lane_clk         1      in   --         forwarded clock
lane_rst_n       1      in   async      capture side reset
adc_data         256    in   lane_clk   ADC word
core_clk         1      in   --         core clock
core_rst_n       1      in   core_clk   synchronous core reset from the top
scan_en          1      in   --         shift enable
scan_mode        1      in   --         test mode
scan_in          8      in   core_clk   chain inputs
scan_out         8      out  core_clk   chain outputs, 0 unless scan_mode
cfg_valid        1      in   core_clk   configuration beat
cfg_data         4      in   core_clk   4 chain bits
coef_valid       1      in   core_clk   load the shadow coefficients
coef_dc          10     in   core_clk   signed, 2 fraction bits
coef_gain        10     in   core_clk   unsigned, 7 fraction bits
coef_skew        6      in   core_clk   delay in samples
coef_swap        1      in   core_clk   shadow to active for the word read 2 cycles later
search_open      1      in   core_clk   search open (level)
sample_data      256    out  core_clk   corrected word, 6 cycles after its read
sample_valid     1      out  core_clk   word valid
sample_swap      1      out  core_clk   first word with the swapped coefficients
rev_valid        1      out  core_clk   reversal found (one cycle)
rev_pos          16     out  core_clk   reversal index n_rev
sum_valid        1      out  core_clk   window sum (five cycles)
sum_data         21     out  core_clk   Sx, Sxt_0 .. Sxt_3
slip_event       1      out  core_clk   the elastic buffer repeated or skipped
===============  =====  ===  =========  ==================================================

The partition's ports lie on its north edge (lane side) and south edge (all others).

Scan
----

In shift mode scan_mode and scan_en are 1 and every flop but the reset synchronizers'
is clocked from the core_clk pin through a clock mux in front of each lane tree (inside
the partition, which has the core_clk pin beside it) and the hclk tree (in the top). scan_in[7:0] and scan_out[7:0] serve the top's chains and
[8N+15:8N+8] serve lane N. The integration guide gives the chain lengths
(Redondo-BurstAcq integration, Scan).
