============================
Samsun-ORE Design Review
============================

1 Findings on the Plan
======================

The plan was reviewed before design work by working concrete cases through
it. Each finding was shown with a failing case, and the plan was then fixed.
The findings are listed in the following table with their severity, the fix
or the reason for none, the test or run that covers them and its result.
Figures from the flow are named by their run (R01, R02 and so on).

+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason                            | Cover                            | Status                         |
+=========+==========================================+==========+==========================================+==================================+================================+
| DR-1    | The kit's SRAM model ORs a write into    | serious  | Every simulation uses the project's      | ``+test=order``                  | Passes. The run fails with an  |
|         | the old word. Numbers 0 and 64 of one    |          | overwrite model of ``fakeram_256x128``.  |                                  | SRAM model that ORs writes     |
|         | queue share a slot, and number 64 reads  |          | It keeps the unknown output after a      |                                  | into the old word.             |
|         | back both words merged, and a reused     |          | cycle without ``ce_in`` and the unknown  |                                  |                                |
|         | pool entry merges two next pointers.     |          | array after an unknown address.          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-2    | Number 5 of queue 32 takes lane 0 and    | serious  | A slice with any release in flight is    | ``+test=stall``                  | Passes.                        |
|         | number 6 is granted lane 1 a cycle       |          | granted only that lane. A slice with     |                                  |                                |
|         | later. ``rel0_ready`` falls while number |          | nothing in flight takes the least loaded |                                  |                                |
|         | 5 is in the port 0 register, and number  |          | lane, and a chain keeps its lane to its  |                                  |                                |
|         | 6 leaves first.                          |          | last fragment.                           |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-3    | Queue 5 has ready heads 8 (three beats)  | serious  | The chain flag cancels the pick of the   | Murphi pipeline model            | Pipeline model as built passes |
|         | and 9. The chain flag of slot 8 returns  |          | cycle in which it returns. A release     | (model/murphi/ore_pipeline.m),   | (1,128,174 states). Order and  |
|         | in the cycle in which number 9 is        |          | buffer of three entries takes the read   | ``+test=order``, ``+test=stall`` | stall runs pass.               |
|         | picked. Fragment and event then meet at  |          | data, reads are started only while it    |                                  |                                |
|         | one output register. Apart from that, a  |          | has room, counting reads in flight, and  |                                  |                                |
|         | slice that is not granted a lane loses   |          | a paused chain resumes from the captured |                                  |                                |
|         | the read data it has already started,    |          | pointer.                                 |                                  |                                |
|         | which becomes unknown.                   |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-4    | A 7-fragment chain is read while an      | serious  | Chain reads go first and fragment writes | ``+test=pool``                   | Passes.                        |
|         | 8-beat completion arrives at the same    |          | wait in pool staging. A full pool        |                                  |                                |
|         | slice, 14 accesses in 7 cycles on the    |          | staging buffer holds back the slice's    |                                  |                                |
|         | single-port pool.                        |          | completion input, part-way through a     |                                  |                                |
|         |                                          |          | completion if need be.                   |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-5    | Numbers 1 to 35 of queue 0 return first  | serious  | Pool credits are taken at the grant      | Deadlock check of the Murphi     | Deadlock check passes          |
|         | as 8-beat completions and hold 245 pool  |          | (``FRAG_RESERVE`` per grant, 0 to 7,     | message model                    | (1,253,054 states). Pool run   |
|         | entries. Number 36 finds no space and    |          | reset value 7), and no completion waits  | (model/murphi/ore_messages.m),   | passes.                        |
|         | waits at port 0 with the head (number 0) |          | for the pool. Beats over the reservation | ``+test=pool``                   |                                |
|         | behind it, so nothing is released and    |          | are discarded and counted. At 7 a slice  |                                  |                                |
|         | port 0 stops for every slice. No pool    |          | holds at most 36 open numbers.           |                                  |                                |
|         | size avoids it, since one queue can hold |          |                                          |                                  |                                |
|         | 441 fragments before its head arrives.   |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-6    | Queue 5 has numbers 10 to 39 out with    | serious  | Every first beat is checked against the  | ``+test=core_reset``             | Passes.                        |
|         | consumers when the core is reset. Number |          | outstanding numbers and ready bits of    |                                  |                                |
|         | 17 returns after the reset, sets a ready |          | its queue, and a beat on a port with no  |                                  |                                |
|         | bit in the new window, and the queue     |          | open completion is discarded. Numbers    |                                  |                                |
|         | runs one lap out of step.                |          | granted before a core reset must not be  |                                  |                                |
|         |                                          |          | returned after it, and requests not yet  |                                  |                                |
|         |                                          |          | granted are dropped.                     |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-7    | With the outside capture at the ideal    | serious  | Port budgets count from the mean clock   | Sign-off timing and clocks       | Own checks on R09 pass: flat   |
|         | pin edge, the grant register must be     |          | arrival at the port registers, because   | checks at the top, and the       | setup +42.9 ps at SS, hold     |
|         | clocked within about 410 ps of the pin,  |          | the chip balances its tree to the        | project's flat timing and clock  | +9.8 ps at FF, flat skew 41 ps |
|         | while the slice registers are clocked up |          | block's insertion delay. The port        | checks                           | with the SRAM clock pins (115  |
|         | to 540 ps after it and skew is limited   |          | registers of the top take the register   |                                  | ps before the SRAM clock lead  |
|         | to 100 ps.                               |          | latency of the slices. The trunk, 230 to |                                  | was set at the slow corner,    |
|         |                                          |          | 325 ps at SS, uses wide M6 and M7 wires. |                                  | R08). The top's whole sign-off |
|         |                                          |          |                                          |                                  | run is recorded in R09.        |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-8    | An in-order stream of one completion a   | minor    | Head-ready and next-head-ready are       | Murphi pipeline model,           | Pipeline model and order run   |
|         | cycle sets ready[1] in the cycle in      |          | computed against the head after this     | ``+test=order``                  | pass.                          |
|         | which the head leaves 0, and head-ready  |          | cycle's advance.                         |                                  |                                |
|         | misses it.                               |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-9    | An APB access that overlaps a short core | minor    | The core reset is synchronized into      | ``+test=core_reset``             | Passes. The run found a write  |
|         | reset ends without error, or is served   |          | ``pclk`` with asynchronous assertion and |                                  | applied after a short core     |
|         | twice.                                   |          | ends a pending access with               |                                  | reset. The core side now waits |
|         |                                          |          | ``apb_pslverr``. The core acts on a      |                                  | 32 ``clk`` cycles after a core |
|         |                                          |          | request only after it has seen it low.   |                                  | reset before it acts on a      |
|         |                                          |          |                                          |                                  | request.                       |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-10   | Clock gates stay closed during reset, so | minor    | Every clock gate is enabled while its    | Four-state reset simulation,     | Four-state reset check passes. |
|         | gated flops keep stale state.            |          | domain is in reset.                      | ``+test=core_reset``             |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-11   | A parity error in a chain pointer can    | minor    | The walk stops after 7 fragments or at a | ``+test=registers``: a flipped   | Passes (R09 for the first four |
|         | send the walk round a loop and livelock  |          | pointer parity error. The entries behind | pointer bit, a flipped           | cases, the sign-off bench of   |
|         | the slice.                               |          | it stay in use until a core reset.       | chain-flag parity bit, a flipped | both levels for the fifth).    |
|         |                                          |          |                                          | pointer parity bit and a flipped | The chains stop after the      |
|         |                                          |          |                                          | chain flag on a seventh fragment | faulty part, PARITY_ERRORS     |
|         |                                          |          |                                          | are planted through the SRAM     | reads 3, the 7 entries behind  |
|         |                                          |          |                                          | model's fault signature, while a | the breaks stay in use until a |
|         |                                          |          |                                          | neighbour queue of the slice     | core reset, and the slice      |
|         |                                          |          |                                          | releases. A seventh fragment     | keeps releasing. A flag set    |
|         |                                          |          |                                          | with its chain flag and the      | alone on a seventh fragment    |
|         |                                          |          |                                          | flag's parity bit flipped        | ends its chain there and       |
|         |                                          |          |                                          | together is planted through the  | counts a fourth error, which   |
|         |                                          |          |                                          | second signature.                | its failed parity would do     |
|         |                                          |          |                                          |                                  | without the limit. With the    |
|         |                                          |          |                                          |                                  | flag's parity sound, the chain |
|         |                                          |          |                                          |                                  | ends at the 7-fragment limit   |
|         |                                          |          |                                          |                                  | with no error counted, all     |
|         |                                          |          |                                          |                                  | entries freed and the next     |
|         |                                          |          |                                          |                                  | number released. A copy of the |
|         |                                          |          |                                          |                                  | RTL without the limit fails    |
|         |                                          |          |                                          |                                  | this case and passes the       |
|         |                                          |          |                                          |                                  | others.                        |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-12   | A slice accesses at most two of its five | minor    | No fix is possible. The virus drives the | Bank duty of ``+test=virus``     | Bank duty 0.182, 7.3 of 40     |
|         | macros a cycle, so the virus cannot      |          | highest reachable access rate and        |                                  | macros a cycle.                |
|         | access every bank every cycle.           |          | reports the bank duty, and the IR        |                                  |                                |
|         |                                          |          | analysis still books 3.0 mW for all 40   |                                  |                                |
|         |                                          |          | macros.                                  |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-13   | Head-of-line blocking at the completion  | minor    | None needed. Four a cycle holds when     | ``+test=random +seed=1``,        | 1.1 to 1.7 beats a cycle with  |
|         | ports limits uniform random traffic to   |          | each cycle's four front beats target     | ``+test=random +seed=2``         | random ready patterns. This is |
|         | about 2.6 completions a cycle.           |          | four different slices, as in the         |                                  | not a saturated rate.          |
|         |                                          |          | sustained run. The random-spread rate is |                                  |                                |
|         |                                          |          | reported too. The plan now estimates     |                                  |                                |
|         |                                          |          | about 3.3 for eight slices.              |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-14   | One grant a cycle cannot feed four       | minor    | No fix is possible, since the single     | ``+test=workload``               | 4.000 completions and 4.000    |
|         | completions a cycle in the long run.     |          | grant port is given. The four-per-cycle  |                                  | releases a cycle.              |
|         |                                          |          | rate is sustained from filled windows    |                                  |                                |
|         |                                          |          | (about 2,700 cycles from 8,192 numbers   |                                  |                                |
|         |                                          |          | with ``FRAG_RESERVE`` at 0) and measured |                                  |                                |
|         |                                          |          | there, and the specification states the  |                                  |                                |
|         |                                          |          | long-run limit.                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-15   | About 1,050 signals cross the spine, not | minor    | The spine is about 48 um high and the    | Floorplan check script           | Top floorplan 431.1 x 321.8 um |
|         | the 910 first counted.                   |          | die about 440 x 316 um.                  |                                  | with a 49.7 um spine.          |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-16   | The channel mouth on the south edge      | minor    | The scan pins lie along the south edge   | Floorplan check script           | Top floorplan 431.1 x 321.8 um |
|         | cannot hold 173 pins.                    |          | on M7 over slices 5 and 6.               |                                  | (DR-15).                       |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-17   | Against a clock referenced to the pin,   | minor    | Few are needed, because budgets count    | Placement and clock tree runs    | Counted in the placement runs  |
|         | the inputs need about 9,000 hold         |          | from the mean register arrival (DR-7).   |                                  | from R01 on.                   |
|         | buffers.                                 |          | Hold buffers are counted at the first    |                                  |                                |
|         |                                          |          | placement.                               |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-18   | An early SRAM clock set at SS is only    | minor    | The offset is set at SS, where skew is   | Placement and clock tree runs    | Set at SS since R08: each SRAM |
|         | about 29 ps early at FF.                 |          | judged, and counted in the skew. Hold    |                                  | clock buffer takes the tree    |
|         |                                          |          | buffers on the SRAM inputs are budgeted. |                                  | net nearest a 5 ps lag at SS,  |
|         |                                          |          |                                          |                                  | and routing brings the SRAMs 3 |
|         |                                          |          |                                          |                                  | to 20 ps earlier. Slice skew   |
|         |                                          |          |                                          |                                  | 18 ps with the SRAM pins (own  |
|         |                                          |          |                                          |                                  | check, R09).                   |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-19   | The staging buffers do not fit beside    | minor    | The channels hold only the SRAM input    | Floorplan                        | Floorplan check passes.        |
|         | the SRAM pins.                           |          | and output registers and the address     |                                  |                                |
|         |                                          |          | multiplexers. Staging lies in the logic  |                                  |                                |
|         |                                          |          | band.                                    |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-20   | Utilization depended on how it was       | minor    | Utilization is the standard-cell area,   | Utilization measure of the       | Utilization 50.2% placed and   |
|         | measured.                                |          | taps included and fill excluded, over    | floorplan check                  | 55.0% routed (own check, R08), |
|         |                                          |          | the core less the macros and their halos |                                  | inside 54% +- 2.               |
|         |                                          |          | of at most 2 um.                         |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-21   | The latency of a multi-beat completion   | minor    | Latency counts from the last beat.       | ``+test=latency``                | 11 cycles worst, counted from  |
|         | was undefined.                           |          |                                          |                                  | the last beat.                 |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-22   | A chain under lane contention released   | minor    | A chain keeps its lane until its last    | ``+test=stall``                  | Stall run passes.              |
|         | every other cycle.                       |          | fragment (DR-2).                         |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+

2 Later Cases
=============

A second reading of the plan after these fixes found cases 1 to 5 in the
following table, and a testbench sweep of core resets across APB reads
found case 6. Each led to a change of the plan, and each is covered by a
testbench run. The status stays open until the covering run has passed.

+--------------------------------------------------+----------+----------------------------------------------+----------------------+--------------------------------+
| Case                                             | Severity | Fix                                          | Cover                | Status                         |
+==================================================+==========+==============================================+======================+================================+
| Case 1. ``FRAG_RESERVE`` is written from 7 to 0  | serious  | A slice whose adopted value differs from the | ``+test=pool``       | Fixed. The pool run passes.    |
| while slice 2 has 30 numbers open with 7 credits |          | register holds new grants until every number |                      |                                |
| each. Their last beats return credits reckoned   |          | it has granted has had its last beat         |                      |                                |
| with the new value, so up to 210 credits never   |          | accepted, counted as open numbers, and then  |                      |                                |
| come back and the slice's grants stop for good.  |          | adopts the new value. ``STATUS`` shows the   |                      |                                |
| A write from 0 to 7 hands back credits that were |          | pending bit of each slice.                   |                      |                                |
| never taken, and the pool can overfill.          |          |                                              |                      |                                |
+--------------------------------------------------+----------+----------------------------------------------+----------------------+--------------------------------+
| Case 2. ``rel1_ready`` is low for 20 cycles      | serious  | When a lane is idle and another is shared by | ``+test=stall``      | Fixed. The stall run keeps     |
| while slices 1 and 2 release on lane 1. From     |          | backlogged slices, the arbiter stops         |                      | 4.000 releases a cycle after   |
| then on both keep a release in flight on lane 1, |          | granting one of them until its releases in   |                      | slices 4 to 7 have run dry.    |
| so they share it at half rate while lane 3 stays |          | flight have transferred and then moves it to |                      |                                |
| idle, and the block releases at most three a     |          | the idle lane.                               |                      |                                |
| cycle for as long as they stay backlogged.       |          |                                              |                      |                                |
+--------------------------------------------------+----------+----------------------------------------------+----------------------+--------------------------------+
| Case 3. Number 9 of queue 20 is a three-beat     | serious  | A first beat for a number already received,  | ``+test=protocol``   | Fixed. The protocol run        |
| completion on port 0, and its ready bit is set   |          | that is, accepted earlier and not yet        |                      | passes.                        |
| only after all parts are written. A duplicate    |          | released, is discarded and counted, whether  |                      |                                |
| first beat for number 9 arrives on port 2 in     |          | or not its ready bit is set.                 |                      |                                |
| between. The check on the ready bit passes it,   |          |                                              |                      |                                |
| and the duplicate overwrites the slot and starts |          |                                              |                      |                                |
| a second chain.                                  |          |                                              |                      |                                |
+--------------------------------------------------+----------+----------------------------------------------+----------------------+--------------------------------+
| Case 4. With R = 2 a consumer sends five beats   | serious  | The last permitted beat (beat 1+R) is        | ``+test=protocol``   | Fixed. The protocol run        |
| for one number. The plan made the excess an      |          | written as the end of the chain with no      |                      | passes.                        |
| error but said neither which beat ends the chain |          | further entry. Later beats up to the one     |                      |                                |
| nor when the number becomes ready, and beats 4   |          | carrying ``last`` are discarded and counted, |                      |                                |
| and 5 would take entries that were never         |          | and the number becomes ready after that      |                      |                                |
| reserved.                                        |          | beat.                                        |                      |                                |
+--------------------------------------------------+----------+----------------------------------------------+----------------------+--------------------------------+
| Case 5. The flops that bring the core reset into | serious  | The output passes two more ``pclk`` flops    | ``+test=core_reset`` | Fixed. The core reset run      |
| ``pclk`` are set asynchronously, and the APB     |          | before any APB logic uses it. An access to a |                      | passes. A core reset in about  |
| logic used their output directly. A short reset  |          | core register is held open long enough to    |                      | the last 2 ``pclk`` cycles of  |
| pulse or its release can come at any time        |          | see it, and an access whose window saw it    |                      | an access is not seen. The     |
| against ``pclk``. An access can then sample the  |          | high ends with ``apb_pslverr``.              |                      | access then ends without       |
| signal while it changes and end half in reset.   |          |                                              |                      | error, and the reset wipes its |
|                                                  |          |                                              |                      | write.                         |
+--------------------------------------------------+----------+----------------------------------------------+----------------------+--------------------------------+
| Case 6. A core reset begins while the            | serious  | The held response has no reset and loads     | ``+test=core_reset`` | Fixed. The run sweeps the      |
| acknowledge of a read of ``FRAG_RESERVE`` is in  |          | only on an access, so a read that ends       |                      | reset start over 0 to 63       |
| the ``pclk`` synchronizer. The reset clears the  |          | without ``apb_pslverr`` returns the value    |                      | ``clk`` cycles into the read.  |
| held response, and the read ends without         |          | that the core side took.                     |                      | Found by that sweep at offset  |
| ``apb_pslverr`` and returns 0.                   |          |                                              |                      | 9 before the fix.              |
+--------------------------------------------------+----------+----------------------------------------------+----------------------+--------------------------------+

3 Review of the Outline, Bump and Scan Change
=============================================

The reshaped slice outline, the bump lattice with its M8 and M9 grid and the
balanced scan chains changed the architecture, so the plan's sections 8, 10
and 13 were reviewed again against the requirements alone. The findings are
listed in the following table.

+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason                            | Cover                            | Status                         |
+=========+==========================================+==========+==========================================+==================================+================================+
| DR-23   | A slice height of 64 steps (138.24 um)   | moderate | 65 steps (140.40 um) and the widest      | Utilization check on the routed  | Fixed. 54.1% after routing     |
|         | and the widest width within the area     |          | width within the goal (107.568 um),      | slice                            | (R11), within 54% +- 1.        |
|         | goal (108.864 um) predict 54.4%, and the |          | 54.0% predicted at aspect 1.373. The     |                                  |                                |
|         | first derivation of the 1-point window   |          | window is derived from the width step    |                                  |                                |
|         | counted the growth error of R09 twice.   |          | (0.22 points), the prediction error of   |                                  |                                |
|         |                                          |          | R11 (0.07) and the hold repair (0.34).   |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-24   | The macro row fills 108.82 of 108.86 um, | minor    | The plan states that the backs abut and  | Floorplan check (macros legal,   | Passes (R11).                  |
|         | so macro backs abut and bank 0's back    |          | that only pin and south edges have       | halos at most 2 um) and the      |                                |
|         | lies on the slice edge. A 1 um gap       |          | halos. The area arithmetic counts the    | utilization check                |                                |
|         | anywhere would take 84.5 um2 and put the |          | union of macros and halos, as the checks |                                  |                                |
|         | prediction at 55.05%.                    |          | do.                                      |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-25   | In a capture cycle (``scan_en`` 0) with  | moderate | Test rule: a capture cycle pulses        | None in sign-off, which has no   | Open as a rule for the test    |
|         | both clocks pulsed in phase, a ``pclk``  |          | ``clk`` or ``pclk``, never both, so the  | capture mode. The rule stands in | program.                       |
|         | flop launches at about 100 ps and the    |          | crossings between them are not captured  | the integration notes.           |                                |
|         | ``clk`` flop behind it captures at about |          | in one cycle.                            |                                  |                                |
|         | 540 ps, a hold miss of about 390 ps.     |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-26   | A false path from ``pclk`` to ``clk`` in | minor    | The exception is narrowed to the         | Shift-mode timing of the top     | Fixed. Shift timing passes at  |
|         | shift mode would drop the output check   |          | functional mode's: a bound of one core   |                                  | every corner (R11).            |
|         | of ``scan_out[35]`` if that port were    |          | period and no hold check from ``pclk``   |                                  |                                |
|         | referred to ``clk``, and is a clock-wide |          | to ``clk``. ``scan_out[35]`` is          |                                  |                                |
|         | exception.                               |          | constrained on ``pclk`` and driven by a  |                                  |                                |
|         |                                          |          | ``pclk`` flop, so its path stays timed.  |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-27   | The summary tables of sections 1 and 15  | moderate | Both tables carry the figures of the     | Whole sign-off runs of both      | Fixed. Both levels passed the  |
|         | gave the old die and the IR and timing   |          | final layouts, and IR and timing are     | levels                           | whole sign-off runs of R12.    |
|         | of the old grid.                         |          | measured again.                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-28   | The power density used the estimated     | minor    | 250 mW over 0.150 mm2 is 1.67 W/mm2.     | Plan section 10                  | Fixed.                         |
|         | die of 0.139 mm2.                        |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-29   | The cell power is shared out on the      | minor    | The plan says that the estimated counts  | Plan section 10; sign-off power  | Fixed.                         |
|         | estimated counts (73 and 7 mW), while    |          | are used. The sign-off power takes each  | at both levels                   |                                |
|         | the synthesized counts give 72.1 and     |          | cell's own activity.                     |                                  |                                |
|         | 7.9 mW.                                  |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+

4 Findings of the Model Checks
==============================

The Murphi models of the ordering protocol found the case in the following
table in the plan as it then stood.

+----------------------------------------------+----------+--------------------------------------+------------------------------------------+--------------------------+
| Finding                                      | Severity | Fix                                  | Cover                                    | Status                   |
+==============================================+==========+======================================+==========================================+==========================+
| Rule (d) of the protocol errors as first     | serious  | The refused completion's further     | Message model, ``+test=order`` with the  | Fixed in the RTL. The    |
| worded. A first beat refused on a port with  |          | beats are discarded and counted up   | case in                                  | order run passes the     |
| an open completion left its own further      |          | to the one carrying ``last``, and    | tests/cases/murphi_intruder_merge.txt,   | case, with the six       |
| beats to the open completion, which released |          | the open completion takes the beats  | and ``+test=protocol``                   | pipeline cases of        |
| them as its fragments and was closed early   |          | after it.                            |                                          | tests/cases beside it.   |
| by the refused beat carrying ``last``.       |          |                                      |                                          |                          |
+----------------------------------------------+----------+--------------------------------------+------------------------------------------+--------------------------+

5 Review of the Spare Cell and Fill Change
==========================================

The spare cell groups and the decap fill changed the floorplan of both
levels, so the plan's section 8.4 and the sections it touches were reviewed
against the requirements alone. The review found no fault in the lattice
geometry (no smaller lattice meets 25 um at either level), in the capture of
the tied spare flops or in the unchanged chain order after a later rewiring
of a spare's data input. Its findings are listed in the following table.

+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason                            | Cover                            | Status                         |
+=========+==========================================+==========+==========================================+==================================+================================+
| DR-30   | The slice's 3 x 2 lattice covers only    | serious  | The channel fences keep the cells on the | Plan section 8.4; integration    | Fixed in R16 for gates. Two    |
|         | the logic band. A cell at the top of the |          | SRAM pins alone, so the channels stay    | notes, section 12                | groups a channel, each channel |
|         | pool channel, about (104, 139) um, is 98 |          | free of spares. The claim is narrowed to |                                  | cell within 21.4 um. No flops, |
|         | um from the nearest group, and the claim |          | the logic band, and the distance of a    |                                  | as the chains are full, so a   |
|         | that every logic cell has a group within |          | channel cell is stated.                  |                                  | channel register takes flops   |
|         | 25 um was false for the channels (about  |          |                                          |                                  | from the band, up to 98 um.    |
|         | 21% of the free core).                   |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-31   | The six pclk groups stood at y = 48.4 to | serious  | The twelve groups of the two register    | Plan section 8.4; group places   | Fixed in R13.                  |
|         | 88.4 um, 12 to 68 um from the APB        |          | blocks stand in one column, clk and pclk | in R13                           |                                |
|         | block's cells at y = 100 to 156 um,      |          | in turn, over y = 48.4 to 136.4 um. The  |                                  |                                |
|         | while the clk groups covered both        |          | plan and the integration notes state     |                                  |                                |
|         | blocks. An ECO could be tempted to       |          | that a spare flop keeps its clock.       |                                  |                                |
|         | reclock a nearby clk spare to pclk,      |          |                                          |                                  |                                |
|         | which then sits in a clk part of a chain |          |                                          |                                  |                                |
|         | without a lockup latch and misses shift  |          |                                          |                                  |                                |
|         | hold.                                    |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-32   | dont_touch stops resizing and removal    | minor    | Spare cells are held in place (FIRM)     | Spare cells by type and status   | Fixed. All 138 slice spares    |
|         | but not moves by later legalizing, and   |          | once legalized. The flops stay free of   | in R13                           | are FIXED and of their drawn   |
|         | the flops have no dont_touch, so a       |          | dont_touch, since the clock tree and     |                                  | types after routing (R13).     |
|         | repair may size or move them.            |          | hold repair must reach their pins.       |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-33   | Scan figures not updated: slice chains   | minor    | Plan section 13 and the integration      | Own scan check in R13            | Fixed in R13.                  |
|         | become 1,371 flops, top chains at most   |          | notes give the chains as built. The own  |                                  |                                |
|         | 1,288, chain 35 takes 64 pclk flops.     |          | scan check derives the bound from the    |                                  |                                |
|         |                                          |          | slice netlist.                           |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-34   | The utilization prediction of section    | minor    | The table of section 8.1 has a row for   | Utilization check on the routed  | Fixed. 53.7% after routing     |
|         | 8.1 left out the spares (0.21 points).   |          | the spares, and the prediction includes  | slice                            | (R13), 0.21 points of it       |
|         |                                          |          | them.                                    |                                  | spares.                        |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-35   | One tie-low cell drove all 41 inputs of  | minor    | Two tie-low cells a group, 20 and 21     | Group mix in R13                 | Fixed.                         |
|         | a group, so an ECO that takes one pin    |          | pins.                                    |                                  |                                |
|         | off it edits a 41-pin dont_touch net.    |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-36   | The mix has no buffer or delay cell, so  | minor    | One BUFx2 a group. Changes to the reset  | Plan section 8.4                 | Fixed; synchronizers not       |
|         | a new ECO path with a hold miss could be |          | synchronizers are stated as not covered. |                                  | covered, stated.               |
|         | mended only by inverter pairs. No spare  |          |                                          |                                  |                                |
|         | has an asynchronous reset.               |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-37   | The plan gave no use of the group's      | note     | A table of needed against available      | Plan section 8.4                 | Fixed.                         |
|         | cells by type for the sizing case and no |          | cells; five groups would lack read       |                                  |                                |
|         | reason for six groups.                   |          | cells. Indices 4 to 7 of the core        |                                  |                                |
|         |                                          |          | register map are free.                   |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-38   | Decaps add nothing to the static drop    | minor    | Stated in the plan. The leakage is not   | Plan section 8.4; R13 record     | Open. Decap leakage not        |
|         | and have no Liberty view, so their       |          | bounded, since the kit gives no model of |                                  | counted.                       |
|         | leakage is in no power figure. A metal-  |          | the cells to simulate here.              |                                  |                                |
|         | only change must keep the fill.          |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-39   | The top's west margin and the north part | minor    | The margin holds only the clock trunk    | Plan section 8.4                 | Fixed (claim narrowed).        |
|         | of the channel have no groups.           |          | and three port buffers and the north     |                                  |                                |
|         |                                          |          | channel no cell (R12), so the claim is   |                                  |                                |
|         |                                          |          | stated for the spine and channel.        |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-40   | Section 15 was on R12, from before the   | note     | Section 15 is on R13, and section 8.4    | Plan sections 8.4 and 15         | Fixed.                         |
|         | spares, and the documents did not state  |          | states that the RTL and synthesized      |                                  |                                |
|         | that spares are a layout addition.       |          | netlists hold no spare and that cell     |                                  |                                |
|         |                                          |          | figures count them apart.                |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+

6 Review of the PARITY_SLICES ECO
=================================

The make targets, scripts and files that the rows of this section name
are those of commit 65a5aea, from which release 1.2 is built (release
notes, section 4). They left main with the ECO stream in release 1.3.

The ECO of release 1.2 was reviewed against the requirements, the change
request, the plan and the change alone, with the ECO's report and log. The
review read the patched register blocks, the interface specification's
register sections and the bench tasks that the patch calls, ran the
patched bench's two register runs in the simulator with five one-line
copies of the patched core register block, and checked the ECO script's
gate mapping by hand against the patched RTL, which it matches. It did not
read the run records, the sign-off reports or the ECO's netlist and DEF.
Its findings are listed in the following table, with the fix made after
it.

+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason                            | Cover                            | Status                         |
+=========+==========================================+==========+==========================================+==================================+================================+
| DR-41   | The project's own equivalence proof of   | serious  | The own proof runs in two links, each a  | Own proof (make eco-equiv),      | Fixed in R14: both links       |
|         | the ECO's netlist had no verdict, and no |          | decided proof: the patched RTL against   | gate-level runs (make            | EQUIVALENT, the bad netlist    |
|         | simulation ran that netlist: the         |          | the ECO's synthesis, guided by its       | eco-gatesim) in R14              | NOT EQUIVALENT; the direct     |
|         | sign-off's netlist runs take the ECO's   |          | stages, and that netlist against the     |                                  | proof stays undecided, listed. |
|         | synthesis, which holds none of the 82    |          | ECO's netlist with the registers free.   |                                  |                                |
|         | rewired spares.                          |          | One proof from the RTL to the ECO's      |                                  |                                |
|         |                                          |          | netlist stays undecided, since the guide |                                  |                                |
|         |                                          |          | cannot lead wdata_q[7:3] from the        |                                  |                                |
|         |                                          |          | held-data clock gate to the spare flops' |                                  |                                |
|         |                                          |          | load logic. The patched bench's register |                                  |                                |
|         |                                          |          | runs pass on the ECO's netlist with the  |                                  |                                |
|         |                                          |          | routed slices, and fail on a copy in     |                                  |                                |
|         |                                          |          | which bit 0 never loads.                 |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-42   | The ECO's whole sign-off run had not     | serious  | Run to the end on one base, with the own | make signoff-eco; R14            | Fixed in R14.                  |
|         | ended (drc, mutants, levels, goals,      |          | checks on the ECO's netlist, database    |                                  |                                |
|         | faults, record), and the own checks on   |          | and report.                              |                                  |                                |
|         | the ECO'd top had not run.               |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-43   | signoff run --release is never run on    | minor    | A release run and a recording run cannot | R14 release run                  | Fixed (stated); release run in |
|         | the ECO: signoff-eco passes only         |          | share a run, so make signoff runs one    |                                  | R14.                           |
|         | SIGNOFF_ARGS, empty by default.          |          | kind a call at every level, the ECO      |                                  |                                |
|         |                                          |          | included: SIGNOFF_ARGS=--release gives   |                                  |                                |
|         |                                          |          | the release run. Stated in the README.   |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-44   | The ECO changes twelve masks (M2 to M7,  | serious  | Eight tapped nets ran on M6 in release   | Layer table of eco_parity.rpt    | Open, listed. The layers that  |
|         | V1 to V6). Whole wires of tapped nets    |          | 1.1 and five of them on M7 (net210 and   | and R14                          | change are stated.             |
|         | are destroyed and rerouted, M7 on the    |          | net211, the address bits behind the port |                                  |                                |
|         | touched nets grew from 142.4 to 603.0    |          | buffers, net6155, the hold of the held   |                                  |                                |
|         | um, and no route with fewer layers was   |          | data, and the pool-select loads _16865_  |                                  |                                |
|         | tried.                                   |          | to _16913_). The router reroutes a net   |                                  |                                |
|         |                                          |          | whole once its pins change, so M6 and M7 |                                  |                                |
|         |                                          |          | change with any cap on the new routes.   |                                  |                                |
|         |                                          |          | Keeping an old wire and routing only a   |                                  |                                |
|         |                                          |          | branch was not tried.                    |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-45   | Six nets that the ECO does not touch     | minor    | The six were moved aside by the detailed | R14, section 3                   | Explained; goal kept.          |
|         | were rerouted (142 against 136), and the |          | router. A comparison of the two DEF      |                                  |                                |
|         | goal of at most 144 is the measured      |          | files found exactly the 142 listed nets  |                                  |                                |
|         | figure plus 2.                           |          | changed. The goal stays the ECO's        |                                  |                                |
|         |                                          |          | target, with room for two.               |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-46   | The ECO's base was not tied to release   | serious  | eco-base checks the SHA-256 digests of   | make eco-base, eco-base-bad      | Fixed.                         |
|         | 1.1: eco-base copied whatever top the    |          | the top's final DEF and netlist against  |                                  |                                |
|         | checkout had built.                      |          | those of the release run R13 and stops   |                                  |                                |
|         |                                          |          | on a mismatch. The check refuses a DEF   |                                  |                                |
|         |                                          |          | with one line changed (eco-base-bad).    |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-47   | The [frozen] layers did not hold M1,     | minor    | M1 was added to the frozen layers, and   | Frozen check; make eco-layers    | Fixed by the own check; the    |
|         | although it does not change.             |          | the release run failed on it with 133    | and eco-layers-bad; R14 run 3    | sign-off's table cannot hold   |
|         |                                          |          | changes. The five that it printed are    |                                  | M1.                            |
|         |                                          |          | new V1 vias, whose M1 landing shapes the |                                  |                                |
|         |                                          |          | check counts with M1. M1 left the list   |                                  |                                |
|         |                                          |          | again, and an own check compares the     |                                  |                                |
|         |                                          |          | merged M1 of the two streams instead: it |                                  |                                |
|         |                                          |          | is unchanged over the whole die. The     |                                  |                                |
|         |                                          |          | table holds the supply layers that must  |                                  |                                |
|         |                                          |          | stay, and its comment names those that   |                                  |                                |
|         |                                          |          | may change (M2 to M7, V1 to V6).         |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-48   | The except list names release cells by   | minor    | The ECO report lists every cell whose    | make top-eco-parity,             | Fixed.                         |
|         | their repair names, compared with the    |          | pins were reconnected, and               | eco-except-bad                   |                                |
|         | ECO report by hand.                      |          | top-eco-parity checks that the except    |                                  |                                |
|         |                                          |          | list holds exactly those. The check      |                                  |                                |
|         |                                          |          | refuses a list without rebuffer3982      |                                  |                                |
|         |                                          |          | (eco-except-bad).                        |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-49   | The bench did not tell index 4 from      | minor    | With all bits set, the bench writes all  | +test=registers and              | Fixed.                         |
|         | index 12 in the clear. A copy that       |          | ones to POOL_STATUS_4 (0x030) and 0xF8   | +test=parity_slices              |                                |
|         | decodes only the low three index bits    |          | to FRAG_RESERVE and checks that          |                                  |                                |
|         | passed both runs.                        |          | PARITY_SLICES holds. The copy now fails  |                                  |                                |
|         |                                          |          | both runs.                               |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-50   | Errors in several slices in one cycle,   | minor    | Bad words of four slices are moved       | +test=registers and              | Fixed.                         |
|         | and an error read during an APB reset,   |          | across a clear of PARITY_ERRORS, which   | +test=parity_slices              |                                |
|         | were not tested. A copy that keeps only  |          | keeps 0 or 4 of them and never a count   |                                  |                                |
|         | the lowest pulse bit passed.             |          | between, so they are read in one cycle.  |                                  |                                |
|         |                                          |          | One bad word is released while presetn   |                                  |                                |
|         |                                          |          | is low. The copy now fails both runs.    |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-51   | Three net searches kept the last match   | minor    | The searches stop on a second match, and | make eco-guards-bad              | Fixed; pin roles stated.       |
|         | without a uniqueness check, and the      |          | each spare flop's clock is traced        |                                  |                                |
|         | spare flops' clocks were assumed.        |          | through clock buffers to the port of its |                                  |                                |
|         |                                          |          | register's clock. Each of the four       |                                  |                                |
|         |                                          |          | guards stops the script on a release top |                                  |                                |
|         |                                          |          | with one seeded fault (eco-guards-bad).  |                                  |                                |
|         |                                          |          | Pin roles of the AO32 and AND2 inputs    |                                  |                                |
|         |                                          |          | are not traced further. The base is      |                                  |                                |
|         |                                          |          | pinned (DR-46), and the equivalence      |                                  |                                |
|         |                                          |          | checks prove the result.                 |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-52   | The antenna ratio of the new wires is    | minor    | The kit's technology LEF holds no        | None                             | Open, listed.                  |
|         | not measured.                            |          | antenna rules, so neither the sign-off   |                                  |                                |
|         |                                          |          | (antenna not applicable) nor the router  |                                  |                                |
|         |                                          |          | can judge a ratio. A metal-only change   |                                  |                                |
|         |                                          |          | could mend one only with metal jumpers.  |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-53   | The slack of the new paths was not       | note     | The ECO report gives the worst setup and | eco_parity.rpt; R14              | Fixed.                         |
|         | reported, and hold at FF fell from 16.6  |          | hold through the spares used at both     |                                  |                                |
|         | to 13.7 ps with no path named.           |          | corners. The 13.7 ps path runs from      |                                  |                                |
|         |                                          |          | apb_pwdata[7] through spare_27_buf_0 and |                                  |                                |
|         |                                          |          | spare_27_ao22_0 to spare_27_sdfh_0.      |                                  |                                |
|         |                                          |          | Shift mode is timed by the sign-off.     |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-54   | dont_touch stayed off the 18 nets on     | note     | Restored before the database is saved.   | make top-eco-parity              | Fixed.                         |
|         | which the script lifted it.              |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-55   | The router wrote 885.2 um of wire of 8   | note     | The same figure is reported by the       | R14, section 3                   | Closed.                        |
|         | non-default-rule nets as taper, and the  |          | release's own final routing, and a       |                                  |                                |
|         | rerouted count would not show a change   |          | comparison of the two DEF files found    |                                  |                                |
|         | of width.                                |          | none of the 190 non-default-rule nets    |                                  |                                |
|         |                                          |          | changed.                                 |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-56   | The ECO's notes said that make signoff   | minor    | Notes brought up to date. The gates are  | eco/README.rst                   | Fixed.                         |
|         | and CI do not run the ECO, and the logic |          | remapped to the group mix when they are  |                                  |                                |
|         | table (46 and 15 gates) did not match    |          | placed, which adds inverters and splits  |                                  |                                |
|         | the 69 gates used.                       |          | complex gates.                           |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-57   | The CI time with the ECO's checks was    | note     | Measured on a clean clone through the CI | R14 test suite                   | Fixed.                         |
|         | not given.                               |          | entry point: 20 min 14 s for the whole   |                                  |                                |
|         |                                          |          | suite, about 2.5 minutes of it the ECO's |                                  |                                |
|         |                                          |          | checks (bench 146 s).                    |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+

7 Review of Release 1.3
=======================

The change of release 1.3, from commit f71a35a to 8488c5e, was reviewed
against the requirements, the plan and the interface specification alone.
The review read the whole change, the register blocks, the testbench and
the spare and area scripts it touches, and the top's sign-off
configuration. It ran the twelve testbench runs in the simulator at 1.0
and 1.1 ns, a sweep of ``registers,core_reset`` over seven periods from
1.0 to 1.25 ns, runs of tests alone against the same tests combined, and
ten copies of the RTL with one-line faults, of which nine failed the
bench. It did not run Verilator, the sign-off command or the layout flow,
and did not read the run records. It found no fault in the register's RTL
against section 10.5, in the removal of the ECO stream or in the windows
that follow the clock ratio. Its findings are listed in the following
table, with the fix made after it.

+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason                            | Cover                            | Status                         |
+=========+==========================================+==========+==========================================+==================================+================================+
| DR-58   | The meeting of a parity error with a     | serious  | At every delay of the sweep, a write of  | +test=registers at 1.25 and 1.0  | Fixed in 1b2fb77.              |
|         | write that clears other bits (interface  |          | F7 meets an error in slice 3 with bit 2  | ns, which fail on that copy in   |                                |
|         | specification, section 10.5) had no      |          | set beforehand and must leave exactly    | the simulator                    |                                |
|         | trial. Every trial cleared the register  |          | 08.                                      |                                  |                                |
|         | and wrote only the error's own bit, so a |          |                                          |                                  |                                |
|         | copy of the RTL whose clear drops the    |          |                                          |                                  |                                |
|         | error of a bit written 0 passed          |          |                                          |                                  |                                |
|         | registers at both ratios.                |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-59   | The top's sign-off listed write data     | minor    | Bits 31 to 8 listed, the reason and the  | Structure check on the           | Fixed in 401fbef.              |
|         | bits 7 to 3 as unread inputs, with a     |          | settings comment brought up to date.     | synthesized top, 24 bits listed  |                                |
|         | reason from before PARITY_SLICES. A      |          |                                          |                                  |                                |
|         | netlist that lost them would pass the    |          |                                          |                                  |                                |
|         | structure check (the gate-level runs     |          |                                          |                                  |                                |
|         | would still fail).                       |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-60   | A run that names several tests does not  | minor    | Stated in the bench and the plan. The    | Grants lines of the two runs     | Accepted, stated.              |
|         | start each as it would alone. The clock  |          | combined run keeps every check of both   |                                  |                                |
|         | phases and the generator's draws differ  |          | tests with a stimulus of its own.        |                                  |                                |
|         | (apb_reset alone 578 grants, after       |          |                                          |                                  |                                |
|         | latency 561), so the lone apb_reset      |          |                                          |                                  |                                |
|         | stimulus left the list.                  |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-61   | The README and the release notes said    | minor    | Both brought up to date with R16, naming | README status, release notes     | Fixed with the R16 record.     |
|         | that the channel spares were still to    |          | 95ae9a0 and cfa108d.                     | section 5                        |                                |
|         | come and named no commit for the spare   |          |                                          |                                  |                                |
|         | and bench changes.                       |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-62   | The plan, the integration notes and      | minor    | The R16 record and its row in the run    | runs/r16_release_1_3.rst         | Fixed with the R16 record.     |
|         | DR-30 quoted R16 figures before any R16  |          | list.                                    |                                  |                                |
|         | record was in the change.                |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-63   | The plan's predicted utilization still   | minor    | 54.4% predicted, and the margin          | Utilization check on R16         | Fixed in d9f9d58.              |
|         | read 54.2% with 12 spare groups, and the |          | restated: 0.24 points (about 18 um2)     |                                  |                                |
|         | margin was not restated against R16's    |          | below the window's top.                  |                                  |                                |
|         | repair growth.                           |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-64   | The plan said that every run passes at   | note     | All twelve runs were run at 1.25 and 1.0 | R16 record, section 5            | Stated.                        |
|         | 1.0 ns without saying in which           |          | ns in the simulator and at 1.0 ns in     |                                  |                                |
|         | simulator.                               |          | Verilator, by hand, and at 1.25 ns in    |                                  |                                |
|         |                                          |          | sign-off.                                |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-65   | The bench takes 35 of its 40 s, and near | note     | The registers watchdog is 45 us. The     | +test=registers at 1.112 ns      | Fixed in 1b2fb77.              |
|         | a 9:1 ratio (1.112 ns) registers used    |          | twelve runs take 34.5 s.                 |                                  |                                |
|         | 27.4 of its 30 us watchdog.              |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-66   | The utilization check still counts the   | note     | Stated in the R16 record.                | R16 record, section 3            | Accepted, stated.              |
|         | taps as cells, so its slice cell count   |          |                                          |                                  |                                |
|         | differs from the stage reports'. The     |          |                                          |                                  |                                |
|         | percentage agrees, since both include    |          |                                          |                                  |                                |
|         | the taps' area.                          |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-67   | A spare group in a channel was left      | note     | The spare stage stops with an error.     | A slice placement with the       | Fixed in 460fd4a.              |
|         | unfenced without a message when the      |          |                                          | fences off, run by hand: the     |                                |
|         | channel fences were off.                 |          |                                          | stage stopped at spare_06        |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-68   | The base register adds 8 clk and 5 pclk  | note     | Figures renewed from R16. The release    | R16 own scan check               | Fixed with the R16 record.     |
|         | flops at the top, so the scan figures of |          | notes say where the ECO rows are.        |                                  |                                |
|         | plan section 13 and the integration      |          |                                          |                                  |                                |
|         | notes change, and the run list's sign-   |          |                                          |                                  |                                |
|         | off figures drop release 1.2's ECO rows, |          |                                          |                                  |                                |
|         | which stay at 65a5aea.                   |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+

8 Findings for the 1 GHz Grade
==============================

The findings in this section were raised against the plan of the 1 GHz
grade (plan, section 16) and against release 1.3 (R16) before the grade's
work started. Each is listed in the following table with the run or test
that covers it.

+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason                            | Cover                            | Status                         |
+=========+==========================================+==========+==========================================+==================================+================================+
| DR-69   | Taking seq_gnt_ready straight to a       | serious  | No register on the ready, which drives   | Bench runs protocol and stall    | Fixed in 282796c.              |
|         | register would lose or repeat grants: a  |          | the grant's output register, its skid    | with the ready toggled at        |                                |
|         | grant shown again when the ready rises,  |          | entry and the grant readies to the       | random; the port's path in the   |                                |
|         | or never taken when it falls.            |          | slices, as in release 1.3. In R17 its    | R17 1 GHz timing                 |                                |
|         |                                          |          | path to the grant readies was the top's  |                                  |                                |
|         |                                          |          | worst at 1 GHz (+1.6 ps at sign-off),    |                                  |                                |
|         |                                          |          | since hold repair had turned its port    |                                  |                                |
|         |                                          |          | buffer into a delay cell. The buffer is  |                                  |                                |
|         |                                          |          | now a fixed LVT buffer, and hold is      |                                  |                                |
|         |                                          |          | mended on the branches to the late-      |                                  |                                |
|         |                                          |          | clocked registers.                       |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-70   | The slice's utilization window leaves    | serious  | No cells were added to the RTL. The SRAM | Own utilization check in R17     | Fixed in 1293b2b.              |
|         | little room in the same outline for the  |          | clocks, chosen at both corners, returned |                                  |                                |
|         | grade's cells.                           |          | 744 hold cells, and synthesis in LVT and |                                  |                                |
|         |                                          |          | RVT costs no area.                       |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-71   | The bench runs at 1.25 ns unless told    | serious  | The 1 GHz design descriptions give clk   | Bench item of ore_slice_1ghz and | Fixed in a9332a8 and e831272.  |
|         | otherwise, so the grade's virus and      |          | 1.0 ns, and sign-off adds +period_ns     | ore_top_1ghz in R17; own virus-  |                                |
|         | sustained power would come from 800 MHz  |          | from it to every run. The own virus      | power-1ghz                       |                                |
|         | activity.                                |          | check runs the bench at the              |                                  |                                |
|         |                                          |          | description's period.                    |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-72   | The bench could not be locked for the    | serious  | Release 1.3 made every window follow the | Bench at 1.0 ns in R17, both 1   | Fixed in release 1.3           |
|         | grade, since its meeting windows were    |          | clock ratio, and the bench was then      | GHz configurations               | (cfa108d).                     |
|         | set for the 800 MHz ratio of clk to      |          | locked unchanged.                        |                                  |                                |
|         | pclk.                                    |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-73   | R16 left 0.24 points of slice            | serious  | The SRAM clock buffers are chosen        | R17 slice: SRAM lag after        | Fixed in 1293b2b.              |
|         | utilization, and its SRAM clock pins     |          | against the registers' arrival at both   | routing, hold cells and          |                                |
|         | arrived 19.5 ps after the registers at   |          | corners with all five in place (plan,    | utilization                      |                                |
|         | FF, which grew hold repair by 0.9        |          | section 16.2).                           |                                  |                                |
|         | points.                                  |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-74   | The top's worst paths had moved to the   | serious  | Judged on the first 1 GHz layouts (plan, | Five worst paths of each level   | Closed without an RTL change.  |
|         | release arbiter's target and drain, so a |          | section 16.1). Repair to the 1 GHz       | and flat at each grade in R17    |                                |
|         | register stage placed from R13's mask    |          | period closed the arbiter's paths, so no |                                  |                                |
|         | path would miss them.                    |          | register stage was added. The top's      |                                  |                                |
|         |                                          |          | worst 1 GHz paths in R17 are its ports.  |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-75   | The ports with least slack at 1 GHz are  | minor    | scan_in[13] missed by 1.4 ps with BUFx4f | Port paths in the R17 1 GHz      | Fixed in 282796c.              |
|         | the top's scan_in in func and            |          | RVT port buffers 141 um from the pins.   | timing                           |                                |
|         | seq_gnt_ready.                           |          | They are now BUFx12f LVT.                |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-76   | The head copy could be merged with the   | note     | The head copy was not made, since the    | R17 slice timing                 | Not applicable.                |
|         | head register by synthesis, which would  |          | ready table's paths kept slack at 1 GHz. |                                  |                                |
|         | bring back the buffer trees.             |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-77   | Scan ports in func given as 50% of their | note     | The constraints give the clk scan ports  | Sign-off port items of           | Fixed in a9332a8.              |
|         | delay's clock would give chain 35's      |          | 50% of the clk period, and chain 35's    | ore_top_1ghz in R17              |                                |
|         | ports 5 ns of pclk.                      |          | output keeps the APB budget on pclk.     |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-78   | The release record of R16 came from      | note     | The R17 whole runs wrote the record with | R17 record                       | Fixed with R17.                |
|         | later runs of the checks that give the   |          | --record (a release run cannot write     |                                  |                                |
|         | figures.                                 |          | it), and runs/signoff.csv is committed   |                                  |                                |
|         |                                          |          | from them.                               |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-79   | Three mutants survive (two at the top,   | note     | No test can be added to the locked       | Mutant items in R17 at both      | Open, listed.                  |
|         | one in the slice), not visible at a      |          | bench. They stay listed, and a test      | grades                           |                                |
|         | port.                                    |          | follows after release 2.0 where one can  |                                  |                                |
|         |                                          |          | catch them. At 1 GHz a fourth, in the    |                                  |                                |
|         |                                          |          | slice, survives: the completion port's   |                                  |                                |
|         |                                          |          | head bit 44 held at 0 in the front       |                                  |                                |
|         |                                          |          | head's multiplexer, which the bench      |                                  |                                |
|         |                                          |          | catches at 1.25 ns.                      |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+

9 Review of the 1 GHz Change
============================

The flow and constraint change of the grade, from release 1.3 to commit
d70fe18, was reviewed against the requirements and the plan alone. The
review read the change and the scripts it touches, ran the grade file in a
Tcl shell for both grades, validated the four configurations and ran
``make -n`` on the CI and hand-off targets. It ran no flow or sign-off, and
did not read the RTL, the testbench or the run records. It found the
budgets right for both grades. Its findings are listed in the following
table, with the fix made after it.

+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason                            | Cover                            | Status                         |
+=========+==========================================+==========+==========================================+==================================+================================+
| DR-80   | The CI's early runs of the slice waited  | serious  | The slice's two early runs wait only for | CI time on the release commit    | Fixed in 282796c.              |
|         | for the slice's whole back end, since    |          | global placement. The top's still need   | (R17)                            |                                |
|         | they shared a target with the top's,     |          | the slice's views.                       |                                  |                                |
|         | whose synthesis reads the routed slice's |          |                                          |                                  |                                |
|         | views.                                   |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-81   | The flow exported ORE_GRADE to every     | serious  | The grade is passed in each stage's      | make checks in R17; make -n of   | Fixed in e557f21 and f0c7fc4   |
|         | command, so a reader of the constraints  |          | environment, so a reader without it      | the stages                       | to e831272.                    |
|         | that forgot the grade silently took 1    |          | stops. The own checks name their grade   |                                  |                                |
|         | GHz, and no own check covered the 1 GHz  |          | (flat timing, IR sum and virus power at  |                                  |                                |
|         | grade.                                   |          | each grade, the clock check at 1 GHz).   |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-82   | The flow's drop estimate took the        | minor    | It takes the run of the flow's grade.    | Top final stage in R17           | Fixed in 282796c.              |
|         | slice's power from the 800 MHz run.      |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-83   | The SRAM clock stage would fail without  | minor    | It stops with the SRAM's name, and       | Slice clock-tree log in R17      | Fixed in e557f21.              |
|         | naming the SRAM when no tree net is      |          | prints the five lags again with all in   |                                  |                                |
|         | found, and its printed lags could be     |          | place.                                   |                                  |                                |
|         | stale after the second pass.             |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-84   | The comment on the wanted SRAM lag       | note     | Comment corrected.                       | Read                             | Fixed in e557f21.              |
|         | disagreed with the settings (10 ps at    |          |                                          |                                  |                                |
|         | both corners against 5 and 10).          |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-85   | A failing slice grade skipped both tops, | minor    | A grade's failure leaves the other       | R17 record and release runs      | Fixed in 282796c; the race is  |
|         | and two --record runs side by side could |          | grade's runs going. A lost row fails the |                                  | caught, not prevented.         |
|         | lose a row of runs/signoff.csv.          |          | release run's record check, which        |                                  |                                |
|         |                                          |          | compares every row.                      |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-86   | Hand-off constraints without a grade in  | minor    | Every hand-off SDC carries its grade in  | Hand-off folder of R17           | Fixed in 282796c and d70fe18.  |
|         | their names held the 800 MHz figures,    |          | its name, and the integration notes say  |                                  |                                |
|         | which an integrator of release 1.x would |          | which Liberty and SPEF serve both.       |                                  |                                |
|         | read without noticing the change.        |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-87   | The grade file cited the wrong sections, | minor    | Citation corrected, plan section 16      | Read                             | Fixed in e557f21 and with R17. |
|         | and the plan had no 1 GHz figures.       |          | added.                                   |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-88   | The grade file's figures were local to   | note     | Set as globals.                          | Tcl shell: a reading at each     | Fixed in e557f21.              |
|         | the scope that read it, so a reader      |          |                                          | grade in one session, the second |                                |
|         | evaluating constraints inside a          |          |                                          | inside a procedure (1,250 then   |                                |
|         | procedure could mix two grades.          |          |                                          | 1,000 ps), and one without the   |                                |
|         |                                          |          |                                          | grade, which stops               |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-89   | The sign-off procedures that every       | note     | They are an input of every stage that    | make -n                          | Fixed in e557f21.              |
|         | constraint file sources were an input of |          | reads the constraints.                   |                                  |                                |
|         | synthesis alone.                         |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+


10 Review of the APB Reset Change
=================================

The change that moves the APB slave's reset to a pclk edge, from release
2.0 to commit 7680b3d, was reviewed against the requirements and the
documents alone. The review read the change, the APB slave, the core
registers and the parts of the slice that the counting and adoption bounds
depend on. It ran the APB reset check with its bad inputs, four wrong
synchronizers of its own and the four-state reset check, and ran no
synthesis, layout or sign-off. It found the RTL fix complete for the
slave's registers and the documents true to the RTL apart from the
findings below, which are listed in the following table with the fix made
after it.

+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| Finding | Failing case                             | Severity | Fix or reason                            | Cover                            | Status                         |
+=========+==========================================+==========+==========================================+==================================+================================+
| DR-90   | A synchronizer whose second flop         | serious  | The bench counts pclk edges from each    | check-apb-reset-bad, and the     | Fixed in 4f21a71.              |
|         | released at the first pclk edge after a  |          | fall and rise of presetn. The reset at   | reviewer's stand-ins run by hand |                                |
|         | long pulse passed the APB reset check,   |          | the slave must rise at the first edge    | (R18)                            |                                |
|         | since the check counted no edges.        |          | after the fall and fall at the second    |                                  |                                |
|         |                                          |          | after the rise. A one-flop synchronizer  |                                  |                                |
|         |                                          |          | is a third bad input.                    |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-91   | Three other wrong synchronizers hung the | minor    | Every wait of the bench is bounded (40   | The reviewer's stand-ins, each   | Fixed in 4f21a71.              |
|         | bench, which then failed only at the 600 |          | edges, and 24 cycles for an access). A   | refused as a miss within 2 s     |                                |
|         | s time-out and as an input fault.        |          | stuck run prints a miss. The time-out is | (R18)                            |                                |
|         |                                          |          | 120 s.                                   |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-92   | The check's counts were loose: extra     | minor    | One rise and one fall for each fall of   | check-apb-reset and its bad      | Fixed in 4f21a71.              |
|         | resets, an unknown reset or a repeated   |          | presetn, the kinds of fall add up, each  | inputs (R18)                     |                                |
|         | count line passed.                       |          | count line once, and an unknown reset is |                                  |                                |
|         |                                          |          | a miss.                                  |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-93   | One flop resolves the clocked assertion  | minor    | A comment in the synchronizer and a      | Read                             | Fixed in a48f635 and e21f51a.  |
|         | of the APB reset, and no document said   |          | sentence in the plan, section 5 (close   |                                  |                                |
|         | so or why.                               |          | to a pclk period to settle, and a second |                                  |                                |
|         |                                          |          | flop would delay the release).           |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-94   | The scan flop counts of the integration  | minor    | Seven synchronizer flops clear at once.  | check-scan (R18)                 | Fixed in e21f51a and the R18   |
|         | notes and the plan no longer held, since |          | The chain tables give R18's counts.      |                                  | records.                       |
|         | the clocked synchronizer's second flop   |          |                                          |                                  |                                |
|         | is a scan flop.                          |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-95   | The locked bench's APB monitor wants     | serious  | The same case failed the gate-level runs | gatesim of ore_top and           | Fixed in a48f635.              |
|         | apb_pready and apb_pslverr low from the  |          | from random start states. A second       | ore_top_1ghz (R18)               |                                |
|         | first pclk edge after presetn falls,     |          | synchronizer of presetn, asserted at     |                                  |                                |
|         | while the change let them stand until    |          | once, masks both outputs, and no         |                                  |                                |
|         | the second edge.                         |          | register takes it (interface             |                                  |                                |
|         |                                          |          | specification, section 9.3).             |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-96   | The counting and adoption bounds hold    | minor    | Acceptance is that cycle, and the wait   | Read against the RTL             | Fixed in e21f51a.              |
|         | from the cycle the slice's check stage   |          | for slot room is named (interface        |                                  |                                |
|         | passes a beat on, and a closing beat can |          | specification, section 5.4).             |                                  |                                |
|         | wait there behind pool writes, which the |          |                                          |                                  |                                |
|         | definition of acceptance did not say.    |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-97   | The first access after a core reset is   | note     | The margin is the review's count from    | None                             | Open, listed.                  |
|         | applied by about the 39th clk edge after |          | the RTL, and no run has measured it.     |                                  |                                |
|         | the release, which leaves about 1.25 ns  |          |                                          |                                  |                                |
|         | at 800 MHz before the earliest APB reset |          |                                          |                                  |                                |
|         | could clear its held data. No document   |          |                                          |                                  |                                |
|         | derives that margin.                     |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-98   | The SDC note that the core reset enters  | minor    | The note stands at the reset bound.      | Read                             | Fixed in 2fcc122.              |
|         | pclk from its port stood under the pclk  |          |                                          |                                  |                                |
|         | to clk bound.                            |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
| DR-99   | Comments read as change history or       | minor    | Comments and paragraphs rewritten.       | Read                             | Fixed in a48f635 and e21f51a.  |
|         | strung facts with colons, and edited     |          |                                          |                                  |                                |
|         | paragraphs were not rewrapped.           |          |                                          |                                  |                                |
+---------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------------+
