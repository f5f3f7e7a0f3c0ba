============================
Samsun-ORE Design Review
============================

1 Findings on the Plan
======================

The plan was reviewed before design work by working concrete cases through
it. Each finding was shown with a failing case, and the plan was then fixed.
The findings are listed in the following table with their severity, the fix
or the reason for none, and the test or run that covers them. Results of the
covering runs are recorded in runs/.

+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| Finding | Failing case                                   | Severity | Fix or reason                                  | Cover                          |
+=========+================================================+==========+================================================+================================+
| DR-1    | The kit's SRAM model ORs a write into the old  | serious  | Every simulation uses the project's overwrite  | ``+test=order``                |
|         | word. Numbers 0 and 64 of one queue share a    |          | model of ``fakeram_256x128``. It keeps the     |                                |
|         | slot, and number 64 reads back both words      |          | unknown output after a cycle without ``ce_in`` |                                |
|         | merged, and a reused pool entry merges two     |          | and the unknown array after an unknown         |                                |
|         | next pointers.                                 |          | address.                                       |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-2    | Number 5 of queue 32 takes lane 0 and number 6 | serious  | A slice with any release in flight is granted  | ``+test=stall``                |
|         | is granted lane 1 a cycle later.               |          | only that lane. A slice with nothing in flight |                                |
|         | ``rel0_ready`` falls while number 5 is in the  |          | takes the least loaded lane, and a chain keeps |                                |
|         | port 0 register, and number 6 leaves first.    |          | its lane to its last fragment.                 |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-3    | Queue 5 has ready heads 8 (three beats) and 9. | serious  | The chain flag cancels the pick of the cycle   | Murphi pipeline model          |
|         | The chain flag of slot 8 returns in the cycle  |          | in which it returns. A release buffer of three | (model/murphi/ore_pipeline.m), |
|         | in which number 9 is picked. Fragment and      |          | entries takes the read data, reads are started | ``+test=order``,               |
|         | event then meet at one output register. Apart  |          | only while it has room, counting reads in      | ``+test=stall``                |
|         | from that, a slice that is not granted a lane  |          | flight, and a paused chain resumes from the    |                                |
|         | loses the read data it has already started,    |          | captured pointer.                              |                                |
|         | which becomes unknown.                         |          |                                                |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-4    | A 7-fragment chain is read while an 8-beat     | serious  | Chain reads go first and fragment writes wait  | ``+test=pool``                 |
|         | completion arrives at the same slice, 14       |          | in pool staging. A full pool staging buffer    |                                |
|         | accesses in 7 cycles on the single-port pool.  |          | holds back the slice's completion input,       |                                |
|         |                                                |          | part-way through a completion if need be.      |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-5    | Numbers 1 to 35 of queue 0 return first as     | serious  | Pool credits are taken at the grant            | Deadlock check of the Murphi   |
|         | 8-beat completions and hold 245 pool entries.  |          | (``FRAG_RESERVE`` per grant, 0 to 7, reset     | message model                  |
|         | Number 36 finds no space and waits at port 0   |          | value 7), and no completion waits for the      | (model/murphi/ore_messages.m), |
|         | with the head (number 0) behind it, so nothing |          | pool. Beats over the reservation are discarded | ``+test=pool``                 |
|         | is released and port 0 stops for every slice.  |          | and counted. At 7 a slice holds at most 36     |                                |
|         | No pool size avoids it, since one queue can    |          | open numbers.                                  |                                |
|         | hold 441 fragments before its head arrives.    |          |                                                |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-6    | Queue 5 has numbers 10 to 39 out with          | serious  | Every first beat is checked against the        | ``+test=core_reset``           |
|         | consumers when the core is reset. Number 17    |          | outstanding numbers and ready bits of its      |                                |
|         | returns after the reset, sets a ready bit in   |          | queue, and a beat on a port with no open       |                                |
|         | the new window, and the queue runs one lap out |          | completion is discarded. Numbers granted       |                                |
|         | of step.                                       |          | before a core reset must not be returned after |                                |
|         |                                                |          | it, and requests not yet granted are dropped.  |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-7    | With the outside capture at the ideal pin      | serious  | Port budgets count from the mean clock arrival | Sign-off timing and clocks     |
|         | edge, the grant register must be clocked       |          | at the port registers, because the chip        | checks at the top, and the     |
|         | within about 410 ps of the pin, while the      |          | balances its tree to the block's insertion     | project's flat timing and skew |
|         | slice registers are clocked up to 540 ps after |          | delay. The port registers of the top take the  | scripts, which come with the   |
|         | it and skew is limited to 100 ps.              |          | register latency of the slices. The trunk, 230 | first full layout              |
|         |                                                |          | to 325 ps at SS, uses wide M6 and M7 wires.    |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-8    | An in-order stream of one completion a cycle   | minor    | Head-ready and next-head-ready are computed    | Murphi pipeline model,         |
|         | sets ready[1] in the cycle in which the head   |          | against the head after this cycle's advance.   | ``+test=order``                |
|         | leaves 0, and head-ready misses it.            |          |                                                |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-9    | An APB access that overlaps a short core reset | minor    | The core reset is synchronized into ``pclk``   | ``+test=core_reset``           |
|         | ends without error, or is served twice.        |          | with asynchronous assertion and ends a pending |                                |
|         |                                                |          | access with ``apb_pslverr``. The core acts on  |                                |
|         |                                                |          | a request only after it has seen it low.       |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-10   | Clock gates stay closed during reset, so gated | minor    | Every clock gate is enabled while its domain   | Four-state reset simulation,   |
|         | flops keep stale state.                        |          | is in reset.                                   | ``+test=core_reset``           |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-11   | A parity error in a chain pointer can send the | minor    | The walk stops after 7 fragments or at a       | Open. A corrupted pointer      |
|         | walk round a loop and livelock the slice.      |          | pointer parity error. The entries behind it    | cannot be reached from the     |
|         |                                                |          | stay in use until a core reset.                | ports, and the testbench does  |
|         |                                                |          |                                                | not reach inside the design. A |
|         |                                                |          |                                                | unit case of the pool and walk |
|         |                                                |          |                                                | with one pointer byte          |
|         |                                                |          |                                                | corrupted in the memory model  |
|         |                                                |          |                                                | is still to be written.        |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-12   | A slice accesses at most two of its five       | minor    | No fix is possible. The virus drives the       | Bank duty of ``+test=virus``   |
|         | macros a cycle, so the virus cannot access     |          | highest reachable access rate and reports the  |                                |
|         | every bank every cycle.                        |          | bank duty, and the IR analysis still books 3.0 |                                |
|         |                                                |          | mW for all 40 macros.                          |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-13   | Head-of-line blocking at the completion ports  | minor    | None needed. Four a cycle holds when each      | ``+test=random +seed=1``,      |
|         | limits uniform random traffic to about 2.6     |          | cycle's four front beats target four different | ``+test=random +seed=2``       |
|         | completions a cycle.                           |          | slices, as in the sustained run. The           |                                |
|         |                                                |          | random-spread rate is reported too. The plan   |                                |
|         |                                                |          | now estimates about 3.3 for eight slices.      |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-14   | One grant a cycle cannot feed four completions | minor    | No fix is possible, since the single grant     | ``+test=workload``             |
|         | a cycle in the long run.                       |          | port is given. The four-per-cycle rate is      |                                |
|         |                                                |          | sustained from filled windows (about 2,700     |                                |
|         |                                                |          | cycles from 8,192 numbers with                 |                                |
|         |                                                |          | ``FRAG_RESERVE`` at 0) and measured there, and |                                |
|         |                                                |          | the specification states the long-run limit.   |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-15   | About 1,050 signals cross the spine, not the   | minor    | The spine is about 48 um high and the die      | Floorplan check script         |
|         | 910 first counted.                             |          | about 440 x 316 um.                            |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-16   | The channel mouth on the south edge cannot     | minor    | The scan pins lie along the south edge on M7   | Floorplan check script         |
|         | hold 173 pins.                                 |          | over slices 5 and 6.                           |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-17   | Against a clock referenced to the pin, the     | minor    | Few are needed, because budgets count from the | Placement and clock tree runs  |
|         | inputs need about 9,000 hold buffers.          |          | mean register arrival (DR-7). Hold buffers are |                                |
|         |                                                |          | counted at the first placement.                |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-18   | An early SRAM clock set at SS is only about 29 | minor    | The offset is measured at FF and counted in    | Placement and clock tree runs  |
|         | ps early at FF.                                |          | the skew, and hold buffers on the SRAM inputs  |                                |
|         |                                                |          | are budgeted.                                  |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-19   | The staging buffers do not fit beside the SRAM | minor    | The channels hold only the SRAM input and      | Floorplan                      |
|         | pins.                                          |          | output registers and the address multiplexers. |                                |
|         |                                                |          | Staging lies in the logic band.                |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-20   | Utilization depended on how it was measured.   | minor    | Utilization is the standard-cell area, taps    | Utilization measure of the     |
|         |                                                |          | included and fill excluded, over the core less | floorplan check                |
|         |                                                |          | the macros and their halos of at most 2 um.    |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-21   | The latency of a multi-beat completion was     | minor    | Latency counts from the last beat.             | ``+test=latency``              |
|         | undefined.                                     |          |                                                |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| DR-22   | A chain under lane contention released every   | minor    | A chain keeps its lane until its last fragment | ``+test=stall``                |
|         | other cycle.                                   |          | (DR-2).                                        |                                |
+---------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

2 Later Cases
=============

A second reading of the plan after these fixes found the cases in the
following table. Each led to a change of the plan, and each is covered by
a testbench run. The status stays open until the covering run has passed.

+------------------------------------------------------+----------+------------------------------------------------+----------------------+--------+
| Case                                                 | Severity | Fix                                            | Cover                | Status |
+======================================================+==========+================================================+======================+========+
| Case 1. ``FRAG_RESERVE`` is written from 7 to 0      | serious  | A slice whose adopted value differs from the   | ``+test=pool``       | open   |
| while slice 2 has 30 numbers open with 7 credits     |          | register holds new grants until every number   |                      |        |
| each. Their last beats return credits reckoned with  |          | it has granted has had its last beat accepted, |                      |        |
| the new value, so up to 210 credits never come back  |          | counted as open numbers, and then adopts the   |                      |        |
| and the slice's grants stop for good. A write from 0 |          | new value. ``STATUS`` shows the pending bit of |                      |        |
| to 7 hands back credits that were never taken, and   |          | each slice.                                    |                      |        |
| the pool can overfill.                               |          |                                                |                      |        |
+------------------------------------------------------+----------+------------------------------------------------+----------------------+--------+
| Case 2. ``rel1_ready`` is low for 20 cycles while    | serious  | When a lane is idle and another is shared by   | ``+test=stall``      | open   |
| slices 1 and 2 release on lane 1. From then on both  |          | backlogged slices, the arbiter stops granting  |                      |        |
| keep a release in flight on lane 1, so they share it |          | one of them until its releases in flight have  |                      |        |
| at half rate while lane 3 stays idle, and the block  |          | transferred and then moves it to the idle      |                      |        |
| releases at most three a cycle for as long as they   |          | lane.                                          |                      |        |
| stay backlogged.                                     |          |                                                |                      |        |
+------------------------------------------------------+----------+------------------------------------------------+----------------------+--------+
| Case 3. Number 9 of queue 20 is a three-beat         | serious  | A first beat for a number already received,    | ``+test=protocol``   | open   |
| completion on port 0, and its ready bit is set only  |          | that is, accepted earlier and not yet          |                      |        |
| after all parts are written. A duplicate first beat  |          | released, is discarded and counted, whether or |                      |        |
| for number 9 arrives on port 2 in between. The check |          | not its ready bit is set.                      |                      |        |
| on the ready bit passes it, and the duplicate        |          |                                                |                      |        |
| overwrites the slot and starts a second chain.       |          |                                                |                      |        |
+------------------------------------------------------+----------+------------------------------------------------+----------------------+--------+
| Case 4. With R = 2 a consumer sends five beats for   | serious  | The last permitted beat (beat 1+R) is written  | ``+test=protocol``   | open   |
| one number. The plan made the excess an error but    |          | as the end of the chain with no further entry. |                      |        |
| said neither which beat ends the chain nor when the  |          | Later beats up to the one carrying ``last``    |                      |        |
| number becomes ready, and beats 4 and 5 would take   |          | are discarded and counted, and the number      |                      |        |
| entries that were never reserved.                    |          | becomes ready after that beat.                 |                      |        |
+------------------------------------------------------+----------+------------------------------------------------+----------------------+--------+
| Case 5. The flops that bring the core reset into     | serious  | The output passes two more ``pclk`` flops      | ``+test=core_reset`` | open   |
| ``pclk`` are set asynchronously, and the APB logic   |          | before any APB logic uses it. An access to a   |                      |        |
| used their output directly. A short reset pulse or   |          | core register is held open long enough to see  |                      |        |
| its release can come at any time against ``pclk``.   |          | it, and an access whose window saw it high     |                      |        |
| An access can then sample the signal while it        |          | ends with ``apb_pslverr``.                     |                      |        |
| changes and end half in reset.                       |          |                                                |                      |        |
+------------------------------------------------------+----------+------------------------------------------------+----------------------+--------+
