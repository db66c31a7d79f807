Store protocol models
=====================

The store keeps one record for each ONU and is reached by four requesters: burst
control (recalls and state commits), the equalizer (seed records out, converged tap
records in), the write-back queue that decides the fate of each tap record, and the
AHB record port. Two Murphi models check the protocol between them before the store's
RTL is written. You run both with ``model/run_models.sh``. It builds each model into
``build/model/``, prints its progress, and ends with a line such as
``2 passed, 0 failed``. It exits non-zero when a model finds an error, leaves a
cover point unhit, cannot be built, or runs past five minutes.

You need the ``rumur`` package (``apt-get install -y rumur``) and a C compiler. The
generated checkers are compiled with ``cc -O2 -mcx16`` and run on 4 threads.

What the models check
---------------------

Data is abstracted to version stamps. Every new value of a record part (the state in
SRAM 0, the taps in SRAMs 1 to 12) gets the next stamp: a refined state, the default
state of a missed burst, a converged tap record, or an AHB write. A ghost copy holds,
for each ONU and part, the stamp of the newest value accepted for commit. Both models
check the same properties:

==============  ==================================================================
property        check
==============  ==================================================================
ownership       one state commit buffer and one tap commit buffer, never loaded
                while full; inbound beats never mix two records or land out of
                place; an AHB write is served only while no commit is unwritten
data            a recall returns, for each part, exactly the newest accepted value;
                an SRAM write is never older than what it replaces, unless the
                replaced value was written by AHB
order           state commits reach SRAM 0 in burst order; an AHB read returns the
                newest accepted value
queue room      a burst never ends into a full write-back queue
deadlock        an offered grant can always be accepted later, the write-back queue
                can always drain, and (pipeline model) a waiting AHB command is
                always served later
==============  ==================================================================

The deadlock properties are Murphi ``liveness`` properties, so every reachable state
must be able to reach a state in which they hold.

Message model
~~~~~~~~~~~~~

``model/store_messages.m`` has one rule for each message or decision: the MAC offers
a grant (normal, or with a remaining lead below 9), burst control accepts it, the
store recalls the record, the equalizer takes the seed record, the burst is missed
or refined, the burst ends, commits are written, queue entries expire and are
removed, the equalizer converges, sends a beat or gives up, AHB issues and the store
serves a record command, and a core reset clears the core. Any interleaving of these
is allowed, so timing is not modelled. A message that a state does not expect stops
the run with an error.

Pipeline model
~~~~~~~~~~~~~~

``model/store_pipeline.m`` has one rule per core cycle, with the inputs of the cycle
(burst event, equalizer action, ``eq_tap_out_ready``) as rule parameters. Grants and
AHB commands are held requests. The cycle holds these tables: registered
``mac_grant_ready`` and ``eq_tap_in_ready``, ``shadow_free``, the recall pipeline
(compare at g + 1, SRAM read at g + 2, data at g + 3, recall buffer loaded for
g + 4), the state and tap commit buffers, the recall buffer, the write-back queue
with its timers, the SRAM rows as stamps, and the port arbiter (recall, then both
commits side by side, then AHB).

Sizes and run times
-------------------

Both models use two ONUs. Runs are bounded by a number of grants, after which the
model must drain to an idle state and start again.

==========================  ==================  ==================
size                        message model       pipeline model
==========================  ==================  ==================
ONUs                        2                   2
write-back queue entries    2                   2
tap beats per record        2                   2
grants per run              3                   3
AHB writes per run          1                   1
tap wait                    untimed             2 cycles
states                      2,535,618           2,197,442
time on 4 threads           about 20 s          about 40 s
==========================  ==================  ==================

The times include the liveness proof.

What the models leave out
-------------------------

A first run of the message model with a 4-entry queue and 6 grants passed 98 million
states without ending within five minutes, and one with a 2-entry queue and 4 grants
needed 264 s. The models were therefore cut down as follows:

* The write-back queue has 2 entries instead of 4. Every rule of the queue (full,
  expiry, oldest entry of an ONU, a newer entry beside an expired one) is reached with
  2 entries and two ONUs, and the cover points in the pipeline model show it.
* A record has 2 beats instead of 8, and ``tap_wait`` is 2 cycles.
* A run has at most 3 grants. A case that needs a fourth grant in flight is not
  covered, for example a record that completes while a recall holds the port and the
  next record's first beat is already waiting.
* The pipeline model has no core reset, and the store's initialisation takes one
  cycle. The message model covers reset.
* Timing between grant acceptance and the refined swap or the deadline is abstract.
  The burst event may come any cycle from g + 7 on, once the seed record has been
  taken.
* AHB accesses to a tap SRAM are modelled as a new value of the whole tap part.
* The lane partitions, the solver and configuration commits are not modelled.

Decisions where the specification is silent
-------------------------------------------

These decisions are built into both models. Each should go into the specification.

#. **Queue room is reserved at acceptance.** A grant is accepted only while the
   entries in the write-back queue plus the accepted, not missed bursts that have
   not yet ended are fewer than 4. The reservation is released when the burst is
   closed as missed, and turned into an entry when the burst ends. Checking only the
   entries present lets the queue overflow (first counterexample below).
#. **The MAC never overlaps bursts.** A burst ends before the next burst's first
   word, so at most one burst is past its refined swap and still running while the
   next burst holds the shadows. Entries then enter the queue in burst order.
#. **The recall's view is fixed at the compare cycle.** The recall returns the newest
   value accepted for commit before cycle g + 1. A tap record that completes in g + 1
   or later is not seen by that recall and is committed after it.
#. **An AHB record access is accepted when the arbiter serves it.** The arbiter
   serves it only in a cycle with no commit to write and no recall in its compare or
   read stage. A commit that arrives while an AHB command waits is therefore
   accepted first and written first, and the AHB write, accepted later, wins.
#. **A dropped record never becomes a source.** The match with the queue is made in
   the cycle the last beat arrives. A dropped record frees the inbound stage at
   once, and only a record to be committed is held as a complete unwritten record.
#. **A dropped record removes an entry but counts only as dropped.** In the case
   "oldest entry expired, a newer entry exists" the record increments
   DROPPED_COUNT, and the removed entry does not increment LOST_COUNT.
#. **The equalizer takes the seed record before the burst closes,** and returns
   records in the order it was seeded, one or none per seed record. It is not told
   of a missed burst and may still return taps for it. Such a record meets no
   entry of its own and is dropped, or matches an older entry of the same ONU.
#. **Core reset restarts the equalizer's tap channel.** The inbound stage has no
   first-beat marker, so beats left over from a record cut by a core reset would be
   taken as the start of a new record (third counterexample below). The
   specification must state that the equalizer abandons any partial record and its
   pending seeds when the core is reset.
#. **A missed-at-once grant commits nothing.** As the specification gives
   (Redondo-BurstAcq specification, Burst control), it has no recall, no tap record,
   no search, no commit and no write-back entry, so its ONU's record is unchanged.

Observations
------------

* With recalls never back to back, a commit that is unwritten at the compare cycle
  g + 1 always gets the port in g + 1, so the SRAM read in g + 2 already holds it. A
  model in which the recall ignores the tap commit buffer passes every property, and
  the state bypass is never taken. The bypass from the commit buffers is therefore
  needed only if the RTL can hold a commit back in g + 1. You can keep it as a
  safeguard or remove it to save the 1,536-bit multiplexer, but an assertion must
  then show that no commit is pending in the cycle of a recall's SRAM read
  unless it was accepted after g + 1.
* A tap record returned after its entry was removed as lost matches the next entry
  of the same ONU if that one has not expired. That entry is removed as committed and
  the burst's own record is later dropped. The SRAM never goes back in time, but the
  counts credit the wrong burst. An ONU tag cannot tell two bursts of one ONU apart.
* With the minimum remaining lead of 9 cycles, the 8 seed beats offered from g + 4
  end at g + 11 at the earliest, after the burst's first word at g + 9.

Counterexamples as directed testbench cases
-------------------------------------------

Each failing run below was made once on a copy of a model under ``build/model/`` with
one change, and none of these changes is committed.

Queue overflow at burst end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Model change:* the grant condition counts only entries present, as the Store section
reads. *Result:* ``write-back queue overflow at burst end`` after 160,670 states, with
3 grants on a 2-entry queue.

*Testbench case:* fill the write-back queue with 3 entries (three ended bursts whose
equalizer holds its records back, ``TAP_WAIT`` large). Grant burst A with a long
``length``. After A's refined swap, while A is still running, offer grant B.
``mac_grant_ready`` must stay low until an entry leaves the queue. Let A end, then
return one record. Only then must B be accepted. B's end must find room, and
LOST_COUNT and DROPPED_COUNT must not move.

Recall that ignores the unwritten state commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Model change:* the recall always reads the state from SRAM 0. *Result:*
``recall returned a stale state`` after 1,432 states: a burst of ONU 0 closed as
missed at its deadline, then a grant of ONU 0 recalled before the default state that
the miss commits was written.

*Testbench case:* write state valid 1 into ONU 0's SRAM 0 row by AHB. Grant a burst
of ONU 0 that no lane detects, so that it is closed as missed at S0 + search, and
offer the next grant of ONU 0 so that it is accepted as soon as the shadows are free.
The second burst must be seeded with the default coefficients (dc 0, gain 128,
skew 0, quad 0), and an AHB read of SRAM 0 row 0 afterwards must show state valid 0.
A grant closed as missed at once must leave the row unchanged.

AHB served during a recall
~~~~~~~~~~~~~~~~~~~~~~~~~~

*Model change (pipeline):* the arbiter serves AHB whenever no recall reads and no
commit writes in the cycle, also while a recall is in its compare stage. *Result:*
``recall returned a stale state`` after 908 states. The AHB write of ONU 0's state
landed in g + 1 and the recall's SRAM read in g + 2 returned it, although the recall
was accepted first.

*Testbench case:* write RECORD_DATA with state valid 1 and a known dc, then issue
RECORD_CMD write of SRAM 0 row 0 so that the command reaches the core in the cycle
after a grant of ONU 0 is accepted. The seeds must be those in the SRAM before the
write, and a later grant of ONU 0 must get the written values.

Beats of a cut record after core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Model change:* the equalizer keeps sending its partial record through a core reset.
*Result:* ``tap beat out of place in the inbound stage`` after 5,340 states.

*Testbench case:* return 4 beats of a tap record of ONU 0, assert core_rst_n for 16
cycles, and wait for the store's initialisation to end. Then grant a burst of ONU 1,
let it end, and have the equalizer send a fresh 8-beat record of ONU 1 from beat 0.
ONU 1's taps must read back by AHB exactly as sent, ONU 0's record must still be
zero, and DROPPED_COUNT must stay 0.
