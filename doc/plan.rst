==================================
Samsun-ORE Ordered-Release Engine
==================================

1 Function
==========

Samsun-ORE is the ordered-release engine of a server processor's queue
manager. When the queue scheduler dequeues an event from one of 128 ordered
queues, it asks the engine for a sequence number. Consumers return
completions for these numbers in any order, and the engine releases them to
their destination queues in sequence order within each ordered queue.
Releases of different ordered queues are not ordered against each other.

Each ordered queue has a reorder window of 64 numbers, and a grant is held
while the window is full. A completion has one to eight beats. The first
beat is stored in a slot of the window, and the later beats are stored as
fragments in a pool and chained as a linked list. The chaining follows the
linked-list reorder buffer of "Compiler-Assisted, Selective Out-Of-Order
Commit", section 3, except that free pool entries are kept in a bit map of
flops instead of a second list.

The engine is built from eight identical slices and shared top logic in
ASAP7 and runs at 800 MHz, or at 1 GHz in its faster grade, from one layout
(section 16). What is seen at the ports and registers is
specified in the Samsun-ORE Interface Specification.

The main figures are listed in the following table.

+--------------------+--------------------------------------------------------------+
| Item               | Value                                                        |
+====================+==============================================================+
| Core clock ``clk`` | 1,250 ps (800 MHz) or 1,000 ps (1 GHz grade)                 |
+--------------------+--------------------------------------------------------------+
| APB clock ``pclk`` | 10 ns, asynchronous to ``clk``                               |
+--------------------+--------------------------------------------------------------+
| Timing corners     | SS 0.63 V 100 C with 5% OCV, and FF 0.77 V 0 C for hold      |
+--------------------+--------------------------------------------------------------+
| Ordered queues     | 128, 16 per slice                                            |
+--------------------+--------------------------------------------------------------+
| Reorder window     | 64 numbers per queue                                         |
+--------------------+--------------------------------------------------------------+
| Slot storage       | 4 banks of 256 x 128 per slice, bank = seq[1:0]              |
+--------------------+--------------------------------------------------------------+
| Fragment pool      | 1 of 256 x 128 per slice, free map in flops                  |
+--------------------+--------------------------------------------------------------+
| SRAM macros        | 40 ``fakeram_256x128``                                       |
+--------------------+--------------------------------------------------------------+
| Cells (estimate)   | 20,800 per slice, 16,000 in the top, 182,400 in all          |
+--------------------+--------------------------------------------------------------+
| Cells (synthesis)  | 19,521 per slice, 17,043 in the top, 173,211 in all (R12)    |
+--------------------+--------------------------------------------------------------+
| Peak rate          | 4 completions and 4 releases per cycle, at most 1 of each    |
|                    | per slice                                                    |
+--------------------+--------------------------------------------------------------+
| Die (estimate)     | 440 x 316 um                                                 |
+--------------------+--------------------------------------------------------------+
| Die (floorplan)    | 453.6 x 330.5 um (R11)                                       |
+--------------------+--------------------------------------------------------------+

2 Units and Pipeline
====================

2.1 Slice
---------

Slice s (0 to 7) owns ordered queues 16s to 16s+15. The slice is
queue[6:4] and the local queue is queue[3:0]. For each local queue the
slice keeps a tail (the next number to grant) and a head (the next number
to release) in flops. Both are 7 bits wide, a 6-bit number and a wrap bit,
and the window is full when tail - head = 64 (tail XOR head = 64). Each of
the 1,024 slots of a slice has a ready bit in flops. A number counts as
received from its accepted first beat until its release. No received bit is
kept per slot. A first beat is compared instead with the ready bit and the
pending ready bits, the staging of bank seq[1:0], the four open port contexts
and the beat just ahead of it. The comparison cost 1,164 cells at
``STAGE_DEPTH`` 3, where an array of received bits would take about 4,000.

The slice's ports carry one slice's share of the top's traffic under the
valid and ready rules of the Samsun-ORE Interface Specification, section 3,
and ``gnt_ready`` is a plain ready. ``core_reset`` is active high and
registered once in the slice, and ``frag_reserve`` is the ``FRAG_RESERVE``
value, also registered once. ``rel_more`` is 1 on every part of a chain but
its last. ``stat_protocol_error`` is high for one cycle per discarded beat,
and ``stat_reserve_pending`` is the slice's ``STATUS`` bit.

The units of a slice are listed in the following table, one module a file.

+----------------------+------------------------------------------------------------------+
| Module               | Function                                                         |
+======================+==================================================================+
| ``ore_slice``        | slice top, input and output registers of every port              |
+----------------------+------------------------------------------------------------------+
| ``ore_seq_alloc``    | tail pointers, window-full check, pool credits, open-number      |
|                      | count, ``FRAG_RESERVE`` adoption, grant                          |
+----------------------+------------------------------------------------------------------+
| ``ore_cmp_accept``   | one beat a cycle from the crossbar, four per-port completion     |
|                      | contexts, protocol checks, fragment allocation                   |
+----------------------+------------------------------------------------------------------+
| ``ore_ready_table``  | 1,024 ready bits, head-ready and next-head-ready per queue       |
+----------------------+------------------------------------------------------------------+
| ``ore_release_walk`` | head pointers, round-robin over 16 queues, bank read, chain      |
|                      | walk, release buffer                                             |
+----------------------+------------------------------------------------------------------+
| ``ore_bank`` (x4)    | staging buffer of ``STAGE_DEPTH`` writes, read-over-write        |
|                      | arbitration, SRAM wrapper                                        |
+----------------------+------------------------------------------------------------------+
| ``ore_frag_pool``    | pool SRAM, free map of 256 flops, allocator, pool staging, chain |
|                      | read                                                             |
+----------------------+------------------------------------------------------------------+
| ``ore_sram_256x128`` | wrapper of ``fakeram_256x128``, enable held off while            |
|                      | ``scan_en`` is 1                                                 |
+----------------------+------------------------------------------------------------------+
| ``ore_clock_gate``   | wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``     |
+----------------------+------------------------------------------------------------------+

A beat passes the stages in the following table. A single beat reaches
``rel_valid`` 6 cycles after its transfer at the slice pin, and the last
beat of a multi-beat completion 7 cycles after its transfer. The grant output
buffer has two entries. The slice contains 28 clock gates at ``STAGE_DEPTH``
4, all enabled in reset.

+------------------+------------------------------------------------------------------+
| Stage            | Work                                                             |
+==================+==================================================================+
| Input buffer     | two entries for beats and two for requests, ready registered     |
+------------------+------------------------------------------------------------------+
| Stage A          | lookups of tail, head, ready bits and the port context           |
+------------------+------------------------------------------------------------------+
| Stage B          | protocol and duplicate checks, pool allocation, slot and         |
|                  | fragment writes issued                                           |
+------------------+------------------------------------------------------------------+
| Bank write       | staged write reaches its SRAM, ready bit set                     |
+------------------+------------------------------------------------------------------+
| Pick and read    | head-ready, round-robin pick, head advance, bank or pool read    |
+------------------+------------------------------------------------------------------+
| Release buffer   | read data captured and checked for parity, three entries, entry  |
|                  | 0 is the output register                                         |
+------------------+------------------------------------------------------------------+

The grant path takes a request for a local queue, checks the window and the
pool credits, and returns tail[5:0] as the number. A grant takes
``FRAG_RESERVE`` credits (R, 0 to 7) from the slice's 256. A completion
therefore does not wait for pool space once it reaches the slice. The credit
and open-number counts take grants and returns a cycle late. To cover this,
the credit check asks for 2R free credits in the cycle after a grant, and
``POOL_STATUS_s`` lags a grant by a cycle.

The completion path accepts one beat a cycle. A first beat is checked
against its queue's outstanding and received numbers and written to its
slot. Its pool entries were reserved at the grant. The entry for the next
fragment is allocated one beat ahead, and each part is written once, with
its fragment or next pointer already known. A multi-beat completion holds
its slot word in the port context and writes it last, at the beat carrying
``last``, after its last kept fragment is in the pool. The ready bit is set
in the cycle in which that slot write reaches its bank. A port context that
refuses a first beat under protocol rule (d) keeps one more flop, which
discards the refused completion's further beats up to its last (Samsun-ORE
Interface Specification, section 8.1).

Completion writes wait in the staging buffer of their bank while the release
walk reads that bank. ``STAGE_DEPTH`` sets the number of entries (4 as
built, 2 to 4 accepted). Fewer entries mean more stalls when a write and a
release meet on one bank. A bank whose staging buffer is full writes its
oldest entry ahead of the read. The walk picks no queue whose head lies in a
bank whose staging buffer is full at the start of the cycle. Because a slice
takes one beat a cycle and each beat writes one bank or the pool, a bank
staging buffer holds back the input only when its oldest entry is a closing
slot that waits for its last fragment's pool write. That bank is not forced,
and the input waits until the pool write lets the slot go. On the pool,
chain reads go first and fragment writes wait in a pool staging buffer of
two entries. When that buffer is full at the start of a cycle, a beat with
``first`` = 0 waits in the input skid, part-way through a completion if need
be. The slice's beat ready is the skid being empty, registered.

The value 4 of ``STAGE_DEPTH`` was chosen at the first synthesis as the
depth whose size came nearest the estimate of 20,800 cells. The slice came
to 17,203, 18,258 and 19,424 cells at depths 2, 3 and 4, with registers
kept. The discarding flag of protocol rule (d) brought it to 19,521 cells.
The slice is 1,279 cells under the estimate, and no logic was added to close
that gap.

The release walk keeps a registered head-ready bit per queue and also looks
up the ready bit at head+1, so a queue can release on consecutive cycles.
Both bits are computed against the head as it will be after this cycle's
advance, and they include a ready bit set in this cycle. One queue a cycle is
picked by round-robin, its head advances and its bank is read. Read data is
captured in the cycle after the read, checked for parity and put into a
release buffer of three entries. A read is started only while the entries
at the start of the cycle, the read in flight and the reads already issued
in the cycle leave room for it. A release leaving in the same cycle is not
credited, and a chain read is counted ahead of the pick. No read data is
lost while the output waits. Three entries keep one read a cycle going
across the read and capture latency. A released pool entry returns to the
free map, and its credit to the count, in the cycle in which its data enter
the buffer.

A slot whose raw chain flag is set cancels the pick made in the cycle its
data returns, and its fragments follow one a cycle. Every returning fragment
is followed by a pool read at its own next pointer, decided from registers,
while fewer than 7 fragments have been read and the buffer has room. The
pool's own pointer enters at the last multiplexer before the macro. If the
fragment turns out not to link on, the read is dropped, and its entry is
neither released nor freed. The pick pauses while a fragment that may link
on is returning, which costs one idle cycle after a chain of 1 to 6
fragments. The walk stops after 7 fragments or after a part whose pointer or
flag fails parity. Entries behind a failed pointer are neither released nor
freed.

2.2 Top
-------

The units of the top are listed in the following table.

+------------------------------+--------------------------------------------------------------+
| Module                       | Function                                                     |
+==============================+==============================================================+
| ``ore_top``                  | top, slice instances ``u_slice0`` to ``u_slice7``, reset     |
|                              | distribution                                                 |
+------------------------------+--------------------------------------------------------------+
| ``ore_cmp_port`` (x4)        | completion port register with skid buffer, west              |
+------------------------------+--------------------------------------------------------------+
| ``ore_cmp_xbar``             | four completion buses along the spine, round-robin port      |
|                              | select per slice                                             |
+------------------------------+--------------------------------------------------------------+
| ``ore_rel_arb``              | 8-to-4 release arbiter, four release lanes, port registers   |
|                              | with skid, east                                              |
+------------------------------+--------------------------------------------------------------+
| ``ore_seq_route``            | requests to slice queue[6:4], grants returned in request     |
|                              | order                                                        |
+------------------------------+--------------------------------------------------------------+
| ``ore_apb_regs``             | APB slave in ``pclk``                                        |
+------------------------------+--------------------------------------------------------------+
| ``ore_core_regs``            | configuration, status and counters in ``clk``                |
+------------------------------+--------------------------------------------------------------+
| ``ore_reset_sync``,          | reset synchronizer and two-flop synchronizer wrappers        |
| ``ore_sync``                 |                                                              |
+------------------------------+--------------------------------------------------------------+

The crossbar is distributed along the spine. Each of the four completion
buses runs the length of the spine. The port for each slice is chosen by
round-robin at the west end, against two credits per slice for a two-entry
buffer at the slice column. No ready signal crosses the spine.

The release arbiter grants up to four slices a cycle, and each granted slice
drives one of four lanes that run east to the release ports. A slice is
bound to a lane while any of its releases is moving to or waiting in that
lane's port, skid entries included, or while it has a chain open. The
releases of a queue then leave in order. An unbound slice takes the lane
with the fewest bound slices. When a lane has no bound slices and a waiting
slice shares another lane, the arbiter moves one slice at a time to it, and
never a slice with an open chain. The lane choice does not look at
back-pressure, and after a reset the slices are bound at about one a cycle.

Sequence requests are routed to slice queue[6:4] and granted in request
order across the whole block, through an 8-entry queue of slice numbers. A
request that waits at its slice therefore holds back every later request.
The top raises ``gnt_ready`` to a slice a cycle ahead.

Each top unit clears its registers one cycle before the slices and leaves
reset in the same cycle. Only a 4-bit register index and 3 data bits cross
from the APB side to the core. The top contains 44 clock gates.

The top came to 16,952 cells and 5,086 registers in the first flow runs, and
to 17,085 cells after the change to the held APB response (R09). Its units are
listed in the following table from the synthesis count, which gives 16,935
cells with the slices as black boxes. About 4,700 cells are inverters on
flop outputs, because the DFFHQN flops of the kit give only an inverted
output.

+----------------------+-----------+
| Unit                 | Cells     |
+======================+===========+
| Crossbar             | 7,075     |
+----------------------+-----------+
| Release arbiter      | 6,184     |
+----------------------+-----------+
| Completion ports     | 4 x 615   |
+----------------------+-----------+
| Core registers       | 663       |
+----------------------+-----------+
| Sequence routing     | 367       |
+----------------------+-----------+
| APB slave            | 159       |
+----------------------+-----------+

2.3 Latency
-----------

The latency is counted in cycles from the transfer of a completion's last
beat at the west port to the release valid at the east port, on an empty
queue without contention. The specification allows 12. The planned and
built counts are given in the following table. The slice takes three
cycles more than planned for its input buffer and the split of the checks
into stages A and B. The parts are counted at the boundaries of each unit,
and the totals are those measured by the testbench.

+-----------------------------------------------------+--------+-----------+
| Stage                                               | Plan   | As built  |
+=====================================================+========+===========+
| Port register, crossbar stage, slice input register | 3      | 3         |
+-----------------------------------------------------+--------+-----------+
| Slice pin to ``rel_valid``, single beat             | 3      | 6         |
+-----------------------------------------------------+--------+-----------+
| Slice pin to ``rel_valid``, last of several beats   | 3      | 7         |
+-----------------------------------------------------+--------+-----------+
| Release lane, port register                         | 2      | 2         |
+-----------------------------------------------------+--------+-----------+
| Total measured, single beat                         | 8      | 10        |
+-----------------------------------------------------+--------+-----------+
| Total measured, worst from the last beat            | 8      | 11        |
+-----------------------------------------------------+--------+-----------+

2.4 Throughput Limits
---------------------

The peak of four completions and four releases a cycle holds when each
cycle's four front beats at the completion ports target four different
slices and the windows hold ready numbers. A slice takes one beat and
releases one part a cycle. It therefore accesses at most two of its five
macros in a cycle.

One grant a cycle limits the long-run rate to one new number a cycle. The
four-per-cycle rate is therefore sustained from filled windows. With
``FRAG_RESERVE`` at 0, all 128 x 64 = 8,192 numbers can be outstanding at
once. Completions then drain them at four a cycle while grants add one, a
net of three, so the rate lasts about 8,192 / 3 = 2,730 cycles. With
``FRAG_RESERVE`` at 7 a slice holds at most 256 / 7 = 36 open numbers, 288
in the block, which last fewer than 100 cycles. The sustained run therefore
programs ``FRAG_RESERVE`` to 0 and measures in the filled window.

Head-of-line blocking at the completion ports keeps random traffic below the
peak, since a front beat that loses its slice holds up its port. Finding
DR-13 puts uniform random traffic at about 2.6 completions a cycle, which
is the figure for four equally likely targets. A saturated model of four
ports and eight slices gives about 3.3 for single beats and 2.9 for 8-beat
completions (estimates). The random runs report the measured rate.

3 Memories
==========

3.1 Macro
---------

All 40 SRAMs are ``fakeram_256x128``, five in each slice (four slot banks
and the pool) and none in the top. Because its timing view is typical only, the
derived figures in the following table are estimates, derated by 10% for
sign-off.

+-----------------+------------------------------------------+
| Parameter       | Value                                    |
+=================+==========================================+
| Outline         | 16.72 x 84 um                            |
+-----------------+------------------------------------------+
| Signal pins     | 267, on one 84 um edge, M4               |
+-----------------+------------------------------------------+
| Clock to output | 218 ps, 240 ps derated                   |
+-----------------+------------------------------------------+
| Setup and hold  | 50 ps, 55 ps derated                     |
+-----------------+------------------------------------------+
| Power (budget)  | 3.0 mW accessed every cycle, 0.2 mW idle |
+-----------------+------------------------------------------+

The kit's model ORs a write into the old word, and its output is unknown
after a cycle without ``ce_in``. Read data is therefore captured in the
cycle after the read. All simulations use the project's model
(tb/models/fakeram_256x128.v), whose write replaces the word. The wrapper
``ore_sram_256x128`` holds the enable off while ``scan_en`` is 1.

3.2 Slot and Pool Words
-----------------------

The slot of number n in local queue q lies in bank n[1:0] at address
{q[3:0], n[5:2]}. Each bank holds 16 slots of each of the 16 queues. A
pool entry lies at its entry index (0 to 255). Slot and pool words share one
layout, given in the following table.

+-----------+----------------------------------+----------------------------------------------+
| Bits      | Slot                             | Pool entry                                   |
+===========+==================================+==============================================+
| [95:0]    | event of the first beat          | event of the fragment's beat                 |
+-----------+----------------------------------+----------------------------------------------+
| [103:96]  | destination of the first beat    | destination of the fragment's beat           |
+-----------+----------------------------------+----------------------------------------------+
| [111:104] | fragment pointer, first pool     | next pointer, following pool entry           |
|           | entry                            |                                              |
+-----------+----------------------------------+----------------------------------------------+
| [112]     | chain flag, 1 when fragments     | chain flag, 1 when a further fragment        |
|           | follow                           | follows, 0 on the last kept fragment         |
+-----------+----------------------------------+----------------------------------------------+
| [127:113] | byte parity                      | byte parity                                  |
+-----------+----------------------------------+----------------------------------------------+

The data fields take 96 + 8 + 8 + 1 = 113 bits. Byte parity over them needs
ceil(113 / 8) = 15 bits, so the word fills 113 + 15 = 128 bits. Parity is
odd, so a word of all zeros fails. Parity bit 113+k is the inverted XOR of
data bits [8k+7:8k] for k = 0 to 13, and bit 127 is the inverse of bit 112.
A pointer is written as 0 when its chain flag is 0.

3.3 Pool Credits
----------------

Each slice has 256 pool credits, one per entry. A grant takes R credits,
where R is the ``FRAG_RESERVE`` value the slice has adopted. At the accepted
beat that carries ``last``, the credits the completion did not use (R minus
the fragments kept) return. The credit of a fragment returns when that
fragment is released and its entry goes back to the free map. A completion
keeps at most 1+R beats, and the pool cannot run out of entries under a
reserved completion. A change of ``FRAG_RESERVE`` is adopted by a slice
only when it has no open numbers, because the credits of an open number are
returned against the R that was taken at its grant.

4 Clocks
========

The two clocks are listed in the following table.

+----------+----------+------------+------------------------------------------------+
| Clock    | Period   | Shift mode | Use                                            |
+==========+==========+============+================================================+
| ``clk``  | 1,250 or | 10 ns      | core, slices and top, enters at the southwest  |
|          | 1,000 ps |            | corner                                         |
+----------+----------+------------+------------------------------------------------+
| ``pclk`` | 10 ns    | 10 ns      | APB slave only, asynchronous to ``clk``        |
+----------+----------+------------+------------------------------------------------+

Setup uncertainty is 35 ps and hold uncertainty is 10 ps in both modes.
Two paths cross between the clocks. The APB to core path is a four-phase
request and acknowledge handshake with two-flop synchronizers (``ore_sync``)
and data held stable while the request is up. The core reset enters
``pclk`` as described in section 5. No other signal crosses.

Clock gates are ``ore_clock_gate`` cells around ``ICGx1_ASAP7_75t_R``.
Their enable is the functional enable OR the domain's reset, which opens
the gates while their domain is in reset. Their test enable is ``scan_en``.

5 Resets
========

Each clock has its own reset. ``rst_n`` and ``presetn`` are asserted
asynchronously and released through a two-flop synchronizer
(``ore_reset_sync``) in their own clock. No register takes a reset that
rises between clock edges, since a reset net's spread would let some
registers take it at an edge and others the access. The synchronized core
reset passes a register before any logic. The APB synchronizer's second
flop takes the assertion at a ``pclk`` edge (``CLOCKED_ASSERT``), so every
register of the APB slave and its clock gate take the reset at the edge
after, and an access sampled at the edge before is whole. One flop resolves
that assertion, with close to a ``pclk`` period to settle, because a
second flop would delay the release. A second synchronizer of ``presetn``,
asserted at once, masks ``apb_pready`` and ``apb_pslverr`` from the fall,
and no register takes it. The synchronizers' flops that clear at once are
the only flops with an asynchronous reset, since no ASAP7 scan flop has
one. Every other register has a synchronous reset, and the clocks must run
while a reset is asserted.

The synchronized core reset passes through two registers in the top (one
shared stage near the clock root, then one register per slice and one for
the top's own logic) and one more register inside each slice. All core logic
therefore leaves reset on the same edge.

A core reset alone empties the engine and leaves the APB side running. An
access to a core register that overlaps it ends with ``apb_pslverr``. For
this, ``rst_n`` is also synchronized into ``pclk`` by an ``ore_reset_sync``
with asynchronous assertion, and its output passes two more ``pclk`` flops
before the APB logic uses it. The APB side holds an access open long enough
to see that signal. After a core reset the core side waits 32 ``clk`` cycles
(``SETTLE_CYCLES``, sized for ``pclk`` at 10 ns) and acts on a request only
after it has seen the request low. Without the wait, a write was applied
although its access ended with ``apb_pslverr`` after a core reset pulse of
two cycles. A core reset in about the last 2 ``pclk`` cycles of an access is
not seen. That access ends without error and the reset wipes its write,
which lies within the tolerance of 3 ``pclk`` cycles in the Samsun-ORE
Interface Specification, section 9.4.

An APB reset alone leaves the engine running with its registers unchanged.
The APB side and its half of the handshake return to idle, and an access in
flight is abandoned. The state of each domain after its reset and the
timing at the ports are given in the Samsun-ORE Interface Specification, section 9.

6 Modes
=======

The two modes are listed in the following table.

+-----------+---------+----------------------------------------------------------+
| Mode      | scan_en | Behaviour                                                |
+===========+=========+==========================================================+
| ``func``  | 0       | normal operation, ``clk`` at 1,250 ps, ``pclk`` at 10 ns |
+-----------+---------+----------------------------------------------------------+
| ``shift`` | 1       | scan shift, both clocks at 10 ns in phase, SRAM enables  |
|           |         | held off                                                 |
+-----------+---------+----------------------------------------------------------+

7 Partitions
============

``ore_slice`` is hardened once and placed eight times. ``ore_top`` is flat
apart from the slices. The parameter ``STAGE_DEPTH`` keeps its default of 4
in every instance. The two sign-off levels are listed in the following
table.

+---------------+--------------------+------------------+-------------------------------+
| Level         | Instances          | Routing layers   | Limits                        |
+===============+====================+==================+===============================+
| ``ore_slice`` | ``u_slice0`` to    | M1 to M6         | signoff/ore_slice.limits.toml |
|               | ``u_slice7``       |                  |                               |
+---------------+--------------------+------------------+-------------------------------+
| ``ore_top``   | 1                  | M1 to M7, M8 and | signoff/ore_top.limits.toml   |
|               |                    | M9 for power     |                               |
+---------------+--------------------+------------------+-------------------------------+

Every slice port is registered on both sides of the slice boundary, and each
side has 50% of the period (625 ps).

8 Floorplan
===========

8.1 Slice Outline
-----------------

Utilization is the standard-cell area, taps included and fill excluded, over
the core area less the macros and their halos of at most 2 um. The outline
follows from the cell estimate in the following table (estimates).

+------------------------------------+------------+
| Item                               | Area       |
+====================================+============+
| Scan flops, 4,500 at 0.365 um2     | 1,643 um2  |
+------------------------------------+------------+
| Other cells, 16,300 at 0.08 um2    | 1,304 um2  |
+------------------------------------+------------+
| Cells                              | 2,947 um2  |
+------------------------------------+------------+
| Cells with buffers, about 10% more | 3,250 um2  |
+------------------------------------+------------+
| Free core at 54%, 3,250 / 0.54     | 6,020 um2  |
+------------------------------------+------------+
| Macros, 5 of 16.72 x 84 um         | 7,022 um2  |
+------------------------------------+------------+
| Halos (allowance)                  | 690 um2    |
+------------------------------------+------------+
| Core                               | 13,730 um2 |
+------------------------------------+------------+

The five macros stand in a row along the slice edge away from the spine.
They take 5 x 16.72 = 83.6 um of width and leave 20.4 um for the channels
between facing pin edges, which sets a width of about 104 um. The height is then 13,730 / 104 = 132 um, of which 84 um is the
macro row and 48 um the logic band. The slice outline is about 104 x 132 um.

The outline is set by the top's aspect and area. Two rows of four slices
with the spine between them give a die of (4W + 23.33) x (2H + 49.68) um for
a slice of W x H um (section 8.2). The height steps by 2.16 um, the common
grid of the rows and the macros' M4 pins. The width steps by 0.432 um and
is the widest that keeps the die within the specification's 150,000 um2.
The steps are shown in the following table.

+-------------------------------------------+-------------+
| Step                                      | Value       |
+===========================================+=============+
| Slice height, 65 x 2.16 um                | 140.40 um   |
+-------------------------------------------+-------------+
| Die height, 2 x 140.40 + 49.68 um         | 330.48 um   |
+-------------------------------------------+-------------+
| Widest die, 150,000 / 330.48 um           | 453.89 um   |
+-------------------------------------------+-------------+
| Widest slice, (453.89 - 23.33) / 4        | 107.64 um   |
+-------------------------------------------+-------------+
| Slice width, 249 x 0.432 um               | 107.568 um  |
+-------------------------------------------+-------------+
| Slice area, 107.568 x 140.40 um           | 15,103 um2  |
+-------------------------------------------+-------------+
| Die, 453.600 x 330.48 um, aspect 1.373    | 149,906 um2 |
+-------------------------------------------+-------------+

A height of 64 steps (138.24 um) gives an aspect of 1.407, but the widest
slice within the area goal (108.864 um) then predicts 54.4% after routing.
65 steps give 1.373 and 54.0%, and are used.

The core's south and north edges stand two rows (0.54 um) inside the die, so
that the outer supply rails lie wholly in the core, and the macros stand
flush with the die's north edge. Bank 0's back lies on the slice's west
edge, and banks 1 and 2, and bank 3 and the pool, stand back to back, so
only the pin edges and the south edges have halos of their own. The rows
under the macro row are blocked over the macros and their 1 um halos, 88.64
um wide and 84.46 um high. The width beyond the least that the macro row
and its channels need goes to the two bank channels, which are 8.34 um
wide, where the bank buses meet the straps over the banks. The pool channel
is 7.26 um.

Utilization is then predicted as shown in the following table. At
``STAGE_DEPTH`` 4 the slice synthesizes to 5,472 registers and 3,075.0 um2
of cells, against 4,500 flops and 2,947 um2 in the estimate. The growth
factors are those measured in R09.

+-----------------------------------------------------+-------------+
| Item                                                | Value       |
+=====================================================+=============+
| Core rows, 107.568 x 139.32 um                      | 14,986 um2  |
+-----------------------------------------------------+-------------+
| Blocked by the macro row, 88.64 x 84.46 um          | 7,487 um2   |
+-----------------------------------------------------+-------------+
| Free core                                           | 7,500 um2   |
+-----------------------------------------------------+-------------+
| Cells with scan flops, 3,075.0 + 398.9 um2          | 3,474 um2   |
+-----------------------------------------------------+-------------+
| Placed, 8% for placement repair                     | 3,752 um2   |
+-----------------------------------------------------+-------------+
| Routed, 8% for the clock tree and hold repair       | 4,052 um2   |
+-----------------------------------------------------+-------------+
| Spare cells, 12 groups (section 8.4)                | 26.6 um2    |
+-----------------------------------------------------+-------------+
| Utilization after routing                           | 54.4%       |
+-----------------------------------------------------+-------------+

The utilization after routing must lie within 1 point of 54%. One width
step changes the free core by 60 um2, 0.43 points of utilization, so the
nearest step lies within 0.22 points of a target. The prediction with the
growth factors above missed the routed result by 0.07 points in R11, and
the hold repair alone moved the routed area by 25 um2 (0.34 points,
section 9). The three together come to 0.63 points, within the 1 point.
The spares add a known 0.35 points, which the prediction includes, so they
take none of the margin. In R16 the six channel groups added 0.14 points
of spares and the repairs about 0.9 points more than in R13, most of it
hold buffers on scan inputs (2,148 to 2,373) and on data inputs (176 to
281). The two placements differ only by the channel groups, so the repair
varies by more than the 0.34 points taken above. The routed slice came to
54.8%, 0.24 points (about 18 um2 of cells) below the top of the window,
which is all the room left for a later change that adds cells.

The macros face pin edge to pin edge across narrow channels. The channels
hold only the SRAM input and output registers and the address multiplexers.
Staging buffers, queue state, the ready table and the port logic lie in the
logic band between the macro row and the spine edge, with the ports on that
edge.

8.2 Spine and Die
-----------------

The spine is the top's logic area, a horizontal band between the two rows of
slices, and it is not one of the channels. Its height follows from the
signals that cross its midpoint, counted in the following table (estimates).

+-----------------------------------------------------+-------+
| Signals                                             | Count |
+=====================================================+=======+
| Four completion buses of 121                        | 484   |
+-----------------------------------------------------+-------+
| Four release lanes of 106                           | 424   |
+-----------------------------------------------------+-------+
| Requests, grants, status, scan and register traffic | 140   |
+-----------------------------------------------------+-------+
| Total                                               | 1,050 |
+-----------------------------------------------------+-------+

M4 (48 nm pitch) and M6 (64 nm pitch) run horizontally and give 20.8 + 15.6
= 36.4 tracks per um. About 60% of them are usable, which leaves about 22
tracks per um, so the spine is 1,050 / 22 = 48 um high.

The north row holds slices 0 to 3 from west to east, unmirrored, with their
ports on their south edge. The south row holds slices 4 to 7, mirrored about
the x axis, with their ports on their north edge. The die size is derived in
the following table.

+-----------+------------------------------------------+
| Direction | Sum                                      |
+===========+==========================================+
| Width     | 11.66 um west margin + 4 x 107.568 um +  |
|           | 11.66 um channel = 453.60 um             |
+-----------+------------------------------------------+
| Height    | 2 x 140.40 um + 49.68 um spine =         |
|           | 330.48 um                                |
+-----------+------------------------------------------+
| Aspect    | 453.60 / 330.48 = 1.373                  |
+-----------+------------------------------------------+

The floorplan as built is 453.600 x 330.48 um (149,906 um2, aspect 1.373,
R11), with a spine of 49.68 um and a west margin and channel of 11.66 um
each.

The west margin carries the clock root and reset. The channel lies between
slices 1 and 2 in the north row and between slices 5 and 6 in the south row,
and it carries the south signals to the spine. Both are within the
specification's 12 um.

8.3 Pins
--------

Completion pins lie on the west edge and release pins on the east edge, both
within the height of the spine. Sequence and APB pins lie on the south edge
at the channel's mouth. ``clk`` and ``rst_n`` lie at the southwest corner.
Scan pins lie along the south edge on M7 and are routed over slices 5 and 6.
The top routes M7 only over the slices.

8.4 Spare Cells and Fill
------------------------

Both levels carry spare cells, so that a fix after tapeout can be made in
metal alone. Spares are a layout addition only. The RTL and the synthesized
netlists do not contain them, and every cell figure counts them apart from
the function's cells. They stand in groups, each of the 23 cells in the
following table (2.60 um2 a group).

+-----------------+-------+-------------------------------------------------+
| Cell            | Count | Use                                             |
+=================+=======+=================================================+
| ``SDFHx1`` LVT  | 2     | Register bits, scanned like the function's      |
+-----------------+-------+-------------------------------------------------+
| ``INVx1``       | 4     | Inversions, ``Q`` from ``QN``                   |
+-----------------+-------+-------------------------------------------------+
| ``NAND2x1``     | 3     | Strobes and decode                              |
+-----------------+-------+-------------------------------------------------+
| ``NOR2x1``      | 3     | Reset and decode terms                          |
+-----------------+-------+-------------------------------------------------+
| ``AOI21x1``     | 2     | Next state of a set and clear bit               |
+-----------------+-------+-------------------------------------------------+
| ``OAI21x1``     | 1     | Next state in the other polarity                |
+-----------------+-------+-------------------------------------------------+
| ``AOI22x1``,    | 1 and | Read-mux bits                                   |
| ``OAI22x1``     | 1     |                                                 |
+-----------------+-------+-------------------------------------------------+
| ``XOR2x1``      | 1     | Compare or parity                               |
+-----------------+-------+-------------------------------------------------+
| ``AO22x1``      | 1     | 2:1 multiplexer with an inverter (the kit has   |
|                 |       | no multiplexer cell)                            |
+-----------------+-------+-------------------------------------------------+
| ``BUFx2``       | 1     | A long ECO net or a hold delay                  |
+-----------------+-------+-------------------------------------------------+
| ``TIEHIx1``     | 1     | A constant for the change                       |
+-----------------+-------+-------------------------------------------------+
| ``TIELOx1``     | 2     | Hold the group's inputs low, about 20 pins each |
+-----------------+-------+-------------------------------------------------+

The sizing case is one 8-bit register with set and clear terms, its address
decode and its read-mux bits. Each bit needs a flop, a NAND2 for its clear
strobe, an AOI21 that holds or sets it, a NOR2 for the synchronous reset, an
inverter for ``Q`` and one or two gates to join the read data, 5 or 6 gates
a bit. The decode of the 4-bit register index and the write strobe take 5
to 9 gates, so the register takes 8 flops and 45 to 57 gates. The following
table sets this need against six groups.

+--------------------+-----------+------------+
| Cells              | Needed    | Six groups |
+====================+===========+============+
| Flops              | 8         | 12         |
+--------------------+-----------+------------+
| Inverters          | about 13  | 24         |
+--------------------+-----------+------------+
| NAND2              | about 11  | 18         |
+--------------------+-----------+------------+
| NOR2               | about 10  | 18         |
+--------------------+-----------+------------+
| AOI21 and OAI21    | 8         | 18         |
+--------------------+-----------+------------+
| Read cells (AOI22, | 8 to 16   | 18         |
| OAI22, AO22)       |           |            |
+--------------------+-----------+------------+

Five groups would lack read cells (15), so each register block gets six.
A trial synthesis of such a register, restricted to the group's cell types,
took 8 flops and 46 gates in the core register block and 5 flops and 15
gates for held write data in the APB block. Indices 5 to 7 (0x014 to
0x01C) of the core register map are free, so a new register needs no
wider index across the clock crossing.

The groups stand on a lattice of the fewest equal cells whose corners lie
within 25 um of their centre. Every cell of the slice's logic band and SRAM
channels and of the top's spine and channel therefore has a group within
25 um. The
following table gives the groups of each level.

+-------+---------------------------------------------+--------+-------+----------+
| Level | Places                                      | Groups | Flops | Clock    |
+=======+=============================================+========+=======+==========+
| Slice | Logic band, 3 x 2 lattice at x = 17.9,      | 6      | 12    | ``clk``  |
|       | 53.8, 89.6 um and y = 14.3, 41.7 um         |        |       |          |
+-------+---------------------------------------------+--------+-------+----------+
| Slice | SRAM channels, two a channel at x = 20.9,   | 6      | none  |          |
|       | 62.7, 103.9 um and y = 76.5, 118.7 um       |        |       |          |
+-------+---------------------------------------------+--------+-------+----------+
| Top   | Spine, 11 x 2 lattice, 41.2 um apart along  | 22     | 44    | ``clk``  |
|       | it, 12.4 um from its edges                  |        |       |          |
+-------+---------------------------------------------+--------+-------+----------+
| Top   | Channel below the spine, y = 136.4 to       | 12     | 12 on | ``clk``  |
|       | 48.4 um every 8 um, ``clk`` and ``pclk``    |        | each  | and      |
|       | in turn                                     |        |       | ``pclk`` |
+-------+---------------------------------------------+--------+-------+----------+
| Top   | Channel's south end (APB pins, reset        | 1      | 2     | ``pclk`` |
|       | synchronizers), y = 22.2 um                 |        |       |          |
+-------+---------------------------------------------+--------+-------+----------+

The following picture shows the groups as placed at the top and in each
slice (R16): ``clk`` groups red, ``pclk`` groups green, slice outlines
white, SRAMs yellow and signal pins cyan. It is drawn by
scripts/layout_picture.py from the top's stream with the routing and the
supply grid hidden (``make doc-images``).

.. image:: images/ore_top_spares.png
   :width: 100%

Both register blocks are placed in the channel below the spine, next to
the sequence and APB pins at its mouth, and their cells mix there
(``u_core_regs`` and ``u_apb_regs`` at y = 100 to 156 um in R12). Their
groups are therefore stacked in one column with the clocks in turn. The
top's west margin holds only the clock trunk and three port
buffers, and the north part of the channel holds no cell.

Each SRAM channel of the slice holds two groups on a lattice of the same
rule over the channel. They join the channel's fence, which would
otherwise push them out to the band when the cells are legalized. They
carry the group's gates and ties without the two flops (21 cells, 1.85
um2), because the slice's 5,472 function flops and the band's 12 spare
flops fill its four chains to the 1,371-flop bound of section 13. A change
in a channel that needs a register takes its flops from the band groups,
up to about 98 um away. In R16 every channel cell has a group within 21.4
um, where it was up to 98.2 um, and every band cell one within 22.6 um.

The groups are inserted after global placement with every input on one of
the group's tie-low cells and every output open. The detailed placer makes
them legal, and they are then held in place (``FIRM``), so later legalizing
moves only the repairs around them. The spare gates, tie cells and tie nets
are marked dont_touch, so no repair resizes or removes them. The spare
flops are not, because the clock tree and hold repair must reach their
pins. They take ``scan_en`` and the clock port of their region and are
stitched into the chains with the function's flops, so a register built
from them is scanned without new chain wiring. A spare flop keeps its clock
in any later change: a ``clk`` spare reclocked to ``pclk`` would sit in a
``clk`` part of a chain without a lockup latch and miss shift hold, and no
metal change can add the latch. The synchronizers' flops that clear at
once have an asynchronous reset, which no spare has, so a change to them is
not covered.

Spares add 0.35 points to the slice's utilization (264 cells, 26.6 um2 in
R16), which the outline of section 8.1 takes within its window.

Fill uses the kit's decap cells (``DECAPx1`` to ``DECAPx10``) in every gap
of four sites and more and fillers in the rest. A metal-only change keeps
the fill as it is. Decaps add nothing to the static drop, and the kit gives
no Liberty view of them, so no power figure of the project counts their
leakage. Their count and area are given in the run records.

9 Clock Tree
============

The clock enters at the southwest pin. The top's trunk runs up the west
margin to the spine and then along it as a balanced tree to four column
taps, each feeding the ``clk`` pins of the north and south slice of its
column. The trunk to the farthest tap is about 158 um up and 382 um along,
about 540 um in all. It costs 230 to 325 ps at SS (estimate) and uses
wide M6 and M7 wires and large repeaters.

The insertion delay from the ``clk`` pin to the registers is split as shown
in the following table.

+----------------------------------+--------+
| Part                             | Delay  |
+==================================+========+
| Pin to slice ``clk`` pin         | 320 ps |
+----------------------------------+--------+
| Slice pin to registers           | 220 ps |
+----------------------------------+--------+
| Margin                           | 55 ps  |
+----------------------------------+--------+
| Total, the specification's limit | 595 ps |
+----------------------------------+--------+

The upper trunk estimate exceeds its share by 5 ps, which the margin
absorbs. Skew across all registers of both levels must stay within 100 ps.
The top's own registers, the port registers included, hang on the column
taps and are delayed to the register latency of the slices (about 540 ps),
so all port registers see the mean arrival of the block.

If the SRAMs are clocked early, the offset is measured at FF and counted in
the skew. Hold buffers on the SRAM inputs were budgeted at about one per
input, 138 per macro or 690 per slice (about 55 um2). The SRAM inputs need
about 50 ps of hold at every corner, so the first layout of the present
outline took 3,327 buffers (243 um2) and missed the utilization window at
55.2%. Hold repair at both levels therefore uses the kit's delay cells (HB1
to HB4), which are barred from every other use. In the slice they took 218
um2 (3,613 cells, R11).

10 Power Grid and IR Drop
=========================

Bumps with 16 um pads stand on a 50 um square lattice centred on the die,
with VDD and VSS alternating along every row and column, so that the four
nearest neighbours of a bump carry the other net. The die holds 9 columns
and 7 rows of them, 32 VDD and 31 VSS bumps, each pad at least 1 um inside
the die edge.

M9 (vertical) and M8 (horizontal) carry only power. Their straps are 2.0 um
wide, the widest the kit allows, and each net repeats every 6.25 um with the
two nets 3.125 um apart, so the straps cover 64% of each layer. A bump pitch
is eight strap pitches, so every pad covers the same straps. Two straps of
its own net lie wholly under each pad, their centres 1.56 and 4.69 um from
the pad's centre, and the pad's vias land on them. The sign-off feeds each
net at points every 2 um along those two straps under each of its pads, 16
a bump and 1,008 in all. M7 straps of 0.544 um repeat every 3.6 um and join
M8 to the slices' M6 pins and to the top's own rows, which have M5 and M6
straps and M1 and M2 rails. Where M7 crosses M8 and M8 crosses M9, the
overlap is filled with vias at the kit's cut pitch.

The slice grid uses M1 and M2 rails and M5 and M6 straps, with M5 straps
over the macros' M4 rails. M5 straps are 0.12 um wide at a pitch of 5.4 um,
and the M6 straps are pairs of 0.288 um at 10.8 um, spread evenly from the
core's south edge to its north edge. The M6 straps are the slice's supply
pins.

The specification allows 3% drop per rail at 1.25 times the virus power.
Static drop scales with current, so each level is judged at the virus power
with the limit shared out, as in the following table.

+-------+----------------+---------------+------------------------------------+
| Level | At virus power | At 1.25 times | Reason                             |
+=======+================+===============+====================================+
| Slice | 0.6%           | 0.75%         | short grid from M6 pins to M1      |
|       |                |               | rails                              |
+-------+----------------+---------------+------------------------------------+
| Top   | 1.8%           | 2.25%         | all current from the bumps to the  |
|       |                |               | slice pins                         |
+-------+----------------+---------------+------------------------------------+
| Sum   | 2.4%           | 3.0%          | the specification's limit at 1.25  |
|       |                |               | times                              |
+-------+----------------+---------------+------------------------------------+

In R12 the slice's own drop at the virus power was 0.42% on VDD and 0.26%
on VSS, with the hot spot at the clock buffer of bank 0's SRAM, and the
top's was 0.84% and 0.72% with each slice at its own run's 31.15 mW, the
hot spots at the release output buffers on the east edge and at slice 7's
power point. At 1.25 times the virus power the two levels sum to 1.57% on
VDD and 1.23% on VSS.
The sign-off books each SRAM at its Liberty power under the virus activity
plus the 3.0 mW that the specification's limits add to each instance, about
5.3 mW in all, so its power and drop are pessimistic against the
specification's 3.0 mW an SRAM.

The virus power is estimated in the following table. Every SRAM is booked at
3.0 mW under the virus, although a slice accesses at most two of its five
macros in a cycle (DR-12). Idle SRAMs (0.2 mW) count only in the workload
power. The cells are shared out by the estimated cell counts of section 1.

+-----------------------+--------+
| Part                  | Power  |
+=======================+========+
| SRAMs, 40 at 3.0 mW   | 120 mW |
+-----------------------+--------+
| Cells in eight slices | 73 mW  |
+-----------------------+--------+
| Cells in the top      | 7 mW   |
+-----------------------+--------+
| Virus power           | 200 mW |
+-----------------------+--------+
| At 1.25 times         | 250 mW |
+-----------------------+--------+

Over the 0.150 mm2 die, 250 mW is about 1.67 W/mm2.

11 Port Timing
==============

The external delays of the ports count from the mean clock arrival at the
port registers, not from the ``clk`` pin (DR-7). The chip balances its clock
tree to the block's insertion delay, and the pin to register insertion is
not charged to the ports. The time left inside the block after the external
delay and the 35 ps setup uncertainty is given in the following table for
both grades (section 16).

+------------------------+---------------+-----------+---------------+-----------+
| Interface              | External      | Inside,   | External      | Inside, 1 |
|                        | delay, 800    | 800 MHz   | delay, 1 GHz  | GHz       |
|                        | MHz           |           |               |           |
+========================+===============+===========+===============+===========+
| Completion             | 560 ps        | 655 ps    | 448 ps        | 517 ps    |
+------------------------+---------------+-----------+---------------+-----------+
| Release                | 500 ps        | 715 ps    | 400 ps        | 565 ps    |
+------------------------+---------------+-----------+---------------+-----------+
| Sequence request       | 625 ps        | 590 ps    | 500 ps        | 465 ps    |
+------------------------+---------------+-----------+---------------+-----------+
| Sequence grant         | 680 ps        | 535 ps    | 544 ps        | 421 ps    |
+------------------------+---------------+-----------+---------------+-----------+
| APB                    | 4 ns of 10 ns | 5,965 ps  | 4 ns of 10 ns | 5,965 ps  |
+------------------------+---------------+-----------+---------------+-----------+
| Scan, func mode        | 625 ps        | 590 ps    | 500 ps        | 465 ps    |
+------------------------+---------------+-----------+---------------+-----------+
| Every port, shift mode | 4 ns of 10 ns | 5,965 ps  | 4 ns of 10 ns | 5,965 ps  |
+------------------------+---------------+-----------+---------------+-----------+

Every port is registered inside the block, and no ready output depends on a
valid input in the same cycle, since the budgets leave no room for that
path. Ports are driven by ``BUFx4_ASAP7_75t_R``, outputs carry 10 fF, and
the minimum external delays are 0.

12 Hazards
==========

The known critical structures are listed in the following table.

+-------------------+------------------------------------------------------------------+
| Structure         | Treatment                                                        |
+===================+==================================================================+
| Head advance      | The ready bit at the head would be read and the head moved in    |
|                   | one cycle. The registered head-ready and next-head-ready bits of |
|                   | section 2.1 split the loop.                                      |
+-------------------+------------------------------------------------------------------+
| Pool next pointer | Read data drove the pool's address and the next pick in the same |
|                   | cycle, and missed setup by 71.6 ps (R02). The walk now reads at  |
|                   | a returning fragment's own next pointer, decided from registers, |
|                   | and the pool's pointer enters at the last multiplexer before the |
|                   | macro. The path from ``rd_out`` to ``addr_in`` has 4 cells and   |
|                   | 568 ps of slack (R03).                                           |
+-------------------+------------------------------------------------------------------+
| Chain flag        | A returning slot's raw chain flag cancels the same cycle's pick, |
|                   | a path from bank output to bank enable of about 400 ps           |
|                   | (estimate).                                                      |
+-------------------+------------------------------------------------------------------+
| Clock root        | The root shares the west end of the spine with the completion    |
|                   | port registers and the first crossbar stage.                     |
+-------------------+------------------------------------------------------------------+
| Virus straps      | All 40 macros are booked at full power at once, and the straps   |
|                   | that carry it compete with the bank routing on M5 and M6.        |
+-------------------+------------------------------------------------------------------+

13 Test
=======

Every flop but the reset synchronizers' flops that clear at once is a scan
flop, the spare flops of section 8.4 included. The chains are listed in
the following table (R18).

+----------+------------------------+-------------+------------------------------------------+
| Chains   | Domain                 | Flops       | Ports                                    |
+==========+========================+=============+==========================================+
| 0 to 31  | slice s, chains 4s to  | 1,371       | ``scan_in[4s+3:4s]``,                    |
|          | 4s+3, ``clk``          |             | ``scan_out[4s+3:4s]``                    |
+----------+------------------------+-------------+------------------------------------------+
| 32 to 34 | top, ``clk``           | 1,291       | ``scan_in[34:32]``, ``scan_out[34:32]``  |
+----------+------------------------+-------------+------------------------------------------+
| 35       | top, 1,221 on ``clk``, | 1,291       | ``scan_in[35]``, ``scan_out[35]``        |
|          | then 70 on ``pclk``    |             |                                          |
+----------+------------------------+-------------+------------------------------------------+

The 36 scan ports fix four chains a slice and four at the top, and the
longest chain sets the shift time. The slice's 5,484 scan flops (5,472 of
the function and 12 spares) on four chains give 1,371 flops a chain, which
is the bound for every chain of the block. The top's 5,164 scan flops
(5,094 on ``clk`` and 70 on ``pclk``, 70 of them spares) are shared out
evenly over its four chains, at most 1,291 each, so the top adds no shift
time. The first figure of about 1,200 flops a chain came from the estimate
of 4,500 flops a slice. The own scan check takes the bound from the slice
netlist and fails any top chain that is longer than the longest slice
chain.

Chain 35 takes the westmost 1,224 ``clk`` flops first and the ``pclk`` flops
last, so its output stays on ``pclk``. A lockup latch (``DLLx1``) on ``clk``
joins the two parts. It is open while ``clk`` is low, so the first ``pclk``
flop may be clocked up to half a shift period after the last ``clk`` flop.
In shift mode both clocks come from the tester's one shift clock in phase
and are timed as related clocks. The paths from ``pclk`` to ``clk`` end on
the D pins of scan flops, which no chain uses. They keep the functional
mode's bound of one core period and have no hold check in that mode. A capture cycle (``scan_en`` 0) must pulse ``clk`` or ``pclk``, never
both, because the ``pclk`` registers are clocked about 300 ps before the
``clk`` registers at SS and 210 ps at FF (R11), and a crossing captured in
one cycle misses hold (DR-25).

Clock gates take ``scan_en`` on their test enable, and SRAM enables are held
off while ``scan_en`` is 1. The scan outputs are tied to 0 in the RTL and are joined
when the chains are stitched.

14 Verification
===============

The reference model (model/ore_ref_model.sv) and this specification come
before the RTL. The testbench ``ore_top_tb`` is self-checking, tests the
slices where they stand and does not reach inside the design. Its runs are
listed in the following table. Each run ends in ``BENCH PASS`` or
``BENCH FAIL`` and has a watchdog.

The bench runs at any ``clk`` period from 1.0 to 1.25 ns (``+period_ns``,
overridden by ``+clk_period_ns``). Every window that it counts in ``clk``
cycles against ``pclk`` follows the ratio of the two periods, so that an
APB access and a core event still meet inside it. A run may name several
tests (``+test=latency,apb_reset``), which then run one after the other with
both resets and a fresh reference model between them. Sign-off allows
twelve runs, so two tests share one run, and the run
``+test=registers,core_reset +clk_period_ns=1.0`` shows the clock crossing
at a second ratio of the two clocks.

+------------------------------------------+--------------------------------------------------------------+
| Run                                      | Content                                                      |
+==========================================+==============================================================+
| ``+test=workload``                       | sustained workload from filled windows with ``FRAG_RESERVE`` |
|                                          | at 0, four front beats on four slices each cycle, throughput |
|                                          | figures and activity for power                               |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=virus``                          | power virus: every completion port busy every cycle,         |
|                                          | payloads toggling on every beat, 8-beat completions, highest |
|                                          | bank access rate, bank duty reported                         |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=latency``                        | completion to release on an empty queue without contention   |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=order``                          | slot and pool reuse with complementary data, in-order stream |
|                                          | on one queue, chained slot followed by a ready head+1        |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=stall``                          | a release port held not ready while its slice releases one   |
|                                          | queue, all eight slices releasing at once, chains under lane |
|                                          | contention, move to an idle lane                             |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=pool``                           | one queue holding all 256 pool entries of its slice behind   |
|                                          | its head, chain reads against 8-beat completions on one      |
|                                          | slice, 8-beat completions out of order with the head last,   |
|                                          | ``FRAG_RESERVE`` change with numbers outstanding             |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=protocol``                       | every kind of protocol error, duplicates before the ready    |
|                                          | bit, completions over their reservation                      |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=core_reset``                     | core reset in mid-traffic, stale and duplicate completions   |
|                                          | after it, APB access during it, transfers and accesses in    |
|                                          | the first cycle after it                                     |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=apb_reset`` (in the run of       | APB reset in mid-traffic and in mid-access, access in the    |
| ``latency``)                             | first cycle after it                                         |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=registers``                      | register map, reset values, read-only writes, unmapped       |
|                                          | addresses, counter clear, parity errors planted through the  |
|                                          | SRAM model, chains cut by them, a seventh fragment stored    |
|                                          | with its chain flag set, once with the flag's parity broken  |
|                                          | and once with it sound, ``PARITY_SLICES`` with its meetings  |
|                                          | with clearing writes                                         |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=registers,core_reset``           | both runs again with ``clk`` at 1.0 ns                       |
| ``+clk_period_ns=1.0``                   |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| ``+test=random +seed=1`` and ``+seed=2`` | random traffic, random-spread completion rate reported       |
+------------------------------------------+--------------------------------------------------------------+

The release order and the slice pipeline are model-checked in Murphi
(``make model``). The message model (model/murphi/ore_messages.m) covers
grants, completions with every kind of protocol error, releases, pool
credits, ``FRAG_RESERVE`` changes, pointer parity errors and core resets. It
treats an unexpected beat as an error and checks data, order, pool ownership,
credits and deadlock under pool credits.

The pipeline model (model/murphi/ore_pipeline.m) follows one slice as built,
one rule per clock cycle. It holds stage B and the port context, the spare
and candidate entries and the free map, the pool staging buffer with its
write notices, the bank staging buffers with the forced write and the closing
slot's wait for its last fragment, the ready table with its late set and
clear, head-ready and next-head-ready, the credit counter with its lags, and
the walk with the cancelled pick, the pick held while a fragment returns, the
read at the pool's own next pointer and its drop after the last fragment, the
pause and the release buffer. It holds only the stalls and bypasses of
section 2.1. It checks data, order, pool ownership, credits, the ready bits
against the written slots, one read a cycle within the room of the release
buffer, staging overflow, one part a cycle during a chain, and deadlock. For
deadlock, every state must reach one in which each queue has released all it
was granted or has its oldest part in the release buffer. Each check of both
models was seen to fail on a seeded fault.

The models run at the smallest sizes at which requests meet, given in the
following table. The pipeline model starts in one of three layouts. Two
outstanding numbers a queue of one to three beats run on four pool entries.
One such number a queue runs on five entries, which fill the pool staging
buffer during a chain read. Four single-beat numbers a queue run on one bank
staging entry, which needs the forced write and the lookup at the head plus
two.

+-----------------------------+-----------------+------------------------+-----------------+
| Parameter                   | Message model   | Pipeline model         | Design          |
+=============================+=================+========================+=================+
| Ordered queues              | 2               | 2                      | 16 per slice    |
+-----------------------------+-----------------+------------------------+-----------------+
| Sequence numbers            | 2               | 4                      | 64              |
+-----------------------------+-----------------+------------------------+-----------------+
| Outstanding numbers a queue | 2               | 2, 1 or 4 (layout)     | 64              |
+-----------------------------+-----------------+------------------------+-----------------+
| Completion ports            | 2               | 1                      | 4               |
+-----------------------------+-----------------+------------------------+-----------------+
| Beats per completion        | 1 to 3          | 1 to 3, 1 with four    | 1 to 8          |
|                             |                 | numbers                |                 |
+-----------------------------+-----------------+------------------------+-----------------+
| Pool entries                | 3               | 4, 5 with one number   | 256             |
+-----------------------------+-----------------+------------------------+-----------------+
| ``FRAG_RESERVE``            | 0 to 2, reset 2 | 2                      | 0 to 7, reset 7 |
+-----------------------------+-----------------+------------------------+-----------------+
| Slot banks                  | none            | 2                      | 4               |
+-----------------------------+-----------------+------------------------+-----------------+
| Bank staging entries        | none            | 2, 1 with four numbers | 4               |
+-----------------------------+-----------------+------------------------+-----------------+
| Pool staging entries        | none            | 2                      | 2               |
+-----------------------------+-----------------+------------------------+-----------------+
| Release buffer entries      | none            | 3                      | 3               |
+-----------------------------+-----------------+------------------------+-----------------+

Both models pass. The results of the last run, on 4 threads of a shared
host, are given in the following table. The times include the deadlock
proofs.

+----------+-----------+-------------+-------+--------+
| Model    | States    | Rules fired | Time  | Result |
+==========+===========+=============+=======+========+
| Message  | 1,253,054 | 25,151,710  | 114 s | pass   |
+----------+-----------+-------------+-------+--------+
| Pipeline | 1,128,174 | 4,881,516   | 161 s | pass   |
+----------+-----------+-------------+-------+--------+

A one-off run of the pipeline model with three outstanding multi-beat
numbers a queue, outside ``make model``, passed with 3,445,190 states in
450 s.

The models hold one slice and leave out the crossbar, the release arbiter
and its lanes, more than four sequence numbers (two in the message model),
more than three beats, the walk's stop after 7 fragments, the grant
handshake, the counters and the APB path. The pipeline model leaves out
protocol errors, core reset, parity, ``FRAG_RESERVE`` changes, a second
port, the slice input buffer, the lookups of stage A and bank staging depths
of 3 and 4. At its sizes, stage B never needs its holds for a full bank
staging buffer, a full pool staging buffer or an empty spare register.
Copies of the model without them pass, so their need is left to the
testbench runs. The message model found the first wording of protocol rule (d)
wrong, and the rule was changed (Samsun-ORE Interface Specification, section
8.1). The pipeline model found no counterexample in the RTL.

Writing the pipeline model settled the following points of the slice's
behaviour, which the RTL follows.

- A slot whose chain flag is set cancels the pick of the cycle its data
  returns. The cancelled pick still reads its bank, so that bank's staged
  write waits a cycle.
- The walk picks no queue while a fragment that may link on is returning or
  a chain is paused. A pick and a chain read therefore never meet. Room in
  the release buffer does not count a release of the same cycle, which keeps
  ``rel_ready`` off the read enables, though counting it would lose no data.
- A closing slot waits in bank staging until its last fragment is written to
  the pool. A pool write that only a returning slot's chain flag allows is
  announced a cycle late, and the slot waits a cycle more.
- A bank whose staging buffer is full behind such a waiting slot is not
  forced, and it holds back the input. Section 2.1 and the Samsun-ORE
  Interface Specification, section 7, now state this case.
- A beat that needs a pool entry waits in stage B while the spare register
  is empty.
- Ready bits are set a cycle after the slot write and cleared a cycle after
  the head advance, and every lookup adds the set still held. The lookup at
  the head plus two needs at least four sequence numbers.

All twelve testbench runs pass in the simulator and in Verilator, and each
passes at 1.0 ns as well. Eight
copies of the RTL, each with one fault, were each caught by their covering
run. Parity paths, the stop of a chain at a pointer error and counter
saturation cannot be reached from the ports. Clearing a counter while
errors arrive and port starvation are not tested, and ``STATUS`` and
``POOL_STATUS_s`` are checked only when settled.

The parity cases are planted through the SRAM model, which stores a word
with one named bit inverted when the word carries its fault signature, and
with two named bits inverted when it carries a second signature. The walk's
stop after 7 fragments is reached twice by a seventh fragment stored with
its chain flag set. In the first case one bit is inverted, so the flag's
parity fails as well and ends the chain by itself. A copy of the RTL
without the limit passes that case, and a copy without both the limit and
the flag's parity check fails it. The case is kept as a flag error on a last
fragment. In the second case the flag is inverted together with its parity
bit (bit 127), and only the limit can end the chain. All seven fragments
are released and their entries freed, ``PARITY_ERRORS`` does not change,
nothing is released after the seventh fragment, ``POOL_STATUS_0`` keeps its
value and the queue's next number follows. The copy without the limit fails
this case in the simulator and in Verilator. It follows the pointer 0 of the
seventh fragment into the two fragments left behind an earlier broken chain,
releases them although no queue expects them and frees their entries, so
``POOL_STATUS_0`` reads 0x00FB_00FB instead of 0x00F9_00F9.

The pool run gives all 256 entries of slice 0 to one queue with its head
last, so no entry returns before the last one is written. Before that, the
same queue frees entries 0 to 122 together while entry 124 waits as the
allocator's next candidate.

One mutant of the slice's sign-off draw cannot be seen at any port and
remains a survivor: the reset input of the clock gate of bank 3's staging
entry 2 held at 0. The entry's address, word and tag flops have no reset.
They are read only while the entry's valid or wait bit is set or while the
bank writes that entry, and these bits are cleared by the synchronous
reset. The gate opens on the load that sets the valid bit, so the entry is
always written before it is read, and a value kept across a reset never
reaches the SRAM, the ready bits or the duplicate lookup.

Two mutants of the top's draw cannot be seen at any port either and remain
survivors. The first holds ``~pready_q`` at 0 in the term that records a
core reset during an APB access (``ore_apb_regs``), so the record is never
set. With a requester that follows the APB protocol, the record is set only
at the edge at which the APB side answers an access that it failed for the
core reset, and it is cleared at the next edge because ``apb_pready`` is
then high. In that cycle the requester is in its access phase, no setup
phase is taken, and the record decides nothing. Only a requester that holds
its setup phase into the cycle in which ``apb_pready`` is high sees the
change, as a second and failed response, which is why the check with free
inputs cannot replace the mutant. A one-off proof by induction of the APB
side with a protocol-abiding requester found the outputs of the mutated
copy equal to those of the RTL. Reads, writes and back-to-back reads
against core resets of 2 to 60 ``clk`` cycles, at every ``clk`` offset
from before the setup phase to after the response, gave the same responses
on both copies of the top.

The second holds at 0 bit 2 (bank 2) of the bank read vector that the
release walk of slice 1 has formed from queue 0, at the OR that adds the
bank of queue 1's head. The check names it after the read request of bank
0, the first of the four bits that the OR feeds. The OR's result is used
only when queue 1 is picked, and the pick holds at most one queue, so the
vector formed from queue 0 is then 0. The held bit never reaches a read
request, whatever the state and inputs. A one-off proof of the walk, with
bit 2 held at 0 in the OR of every queue, found its outputs and next state
equal to those of the RTL for any register values.

Further checks of the project are a four-state reset simulation in which no
control output is unknown after reset, a scan shift simulation through all
chains, flat timing and skew across the hierarchy, and a floorplan check of
utilization, keep-outs, pin sides, macro orientation, chains and routing
layers. The last netlist of the flow is proved equivalent to the RTL.

15 Status
=========

The RTL is frozen at commit a0d30aa. Its last changes were the held APB
response, which a core reset no longer clears (found by the core reset
run), and assertions that wait for the first reset (found by the top's
gate-level run on the final netlist). A later RTL change needs a reason from
a report, a review or a failing test, and the sign-off runs of both levels
are repeated after it. Coverage of the RTL by the testbench is part of the
test suite from the freeze on. The changes since are the register
``PARITY_SLICES`` of release 1.3 (section 13), taken into the RTL at commit
9819ad1 from release 1.2's patches without change, and the APB slave's
reset at a ``pclk`` edge of release 2.1 (section 5).

Figures from the flow are named by their run (R01, R02 and so on) in the
run list, and figures not so named are plan values or estimates. The main
measured figures are given in the following table. Those of each grade are
given in section 16.3.

+------------------------------------+------------------------------------+------------------+
| Figure                             | Value                              | Source           |
+====================================+====================================+==================+
| Slice cells after synthesis        | 19,891, and 264 spares in layout   | R18              |
+------------------------------------+------------------------------------+------------------+
| Top cells after synthesis          | 17,186, and 805 spares in layout   | R18              |
+------------------------------------+------------------------------------+------------------+
| Slice outline                      | 107.568 x 140.40 um                | R18              |
+------------------------------------+------------------------------------+------------------+
| Die                                | 453.6 x 330.48 um, 1.373:1         | R18              |
+------------------------------------+------------------------------------+------------------+
| Slice utilization after routing    | 53.7%                              | R18, own check   |
+------------------------------------+------------------------------------+------------------+
| Slice setup and hold slack, 800    | +192.7 and +65.4 ps SS, +8.5 ps FF | R18, sign-off    |
| MHz and 1 GHz                      |                                    |                  |
+------------------------------------+------------------------------------+------------------+
| Top setup and hold slack, 800 MHz  | +141.8 and +16.8 ps SS, +16.5 ps   | R18, sign-off    |
| and 1 GHz                          | FF                                 |                  |
+------------------------------------+------------------------------------+------------------+
| Flat setup and hold slack, 800 MHz | +154.4 and +29.4 ps SS, +8.8 ps FF | R18, own check   |
| and 1 GHz                          |                                    |                  |
+------------------------------------+------------------------------------+------------------+
| Clock insertion and skew, flat     | 486 ps, 80 ps at SS                | R18, own check   |
+------------------------------------+------------------------------------+------------------+
| IR of both levels at 1.25 times    | 1.43% and 1.76% VDD, 1.22% and     | R18, own check   |
| the virus power, 800 MHz and 1 GHz | 1.51% VSS                          |                  |
+------------------------------------+------------------------------------+------------------+
| Scan chains                        | slice 1,371, top 1,291 flops       | R18, own check   |
+------------------------------------+------------------------------------+------------------+
| completions_per_cycle              | 4.000                              | testbench        |
+------------------------------------+------------------------------------+------------------+
| releases_per_cycle                 | 4.000                              | testbench        |
+------------------------------------+------------------------------------+------------------+
| empty_latency_cycles               | 11                                 | testbench        |
+------------------------------------+------------------------------------+------------------+
| Lines and branches covered         | 100% and 100%                      | R18, sign-off    |
+------------------------------------+------------------------------------+------------------+

Release 1.2 added the register ``PARITY_SLICES`` as a metal-only ECO on
the routed top of release 1.1 (R14), built from commit 65a5aea. Release 1.3
takes the register into the RTL, the model and the testbench, so that it
stands in the base layers, and both levels were rebuilt from it in R16.
Release 2.0 adds the 1 GHz grade (section 16) with no RTL change, and both
levels were rebuilt with the 1 GHz constraints and signed off at both
grades in R17. Release 2.1 takes the APB slave's reset at a ``pclk`` edge,
and both levels were rebuilt and signed off at both grades in R18.

The sign-off verdicts and the open items are kept in the README and in
``tb/pending``, the one list of open items of every configuration.

16 Speed Grades
===============

Release 2.0 adds a 1 GHz grade of the block for a later chip. One layout of
each level is built for 1 GHz and signed off at both grades, in the same
outline, pins, bumps and supply grid as release 1.x, so a part of either
grade drops into the floorplan of release 1.x. The RTL is that of release
1.3. The grades differ in the figures of the following table. Everything
else, including uncertainty, OCV, corners, insertion and skew limits, the
SLVT bound, the slice utilization window, latency and throughput, is the
same.

+-------------------------------------+---------------+---------------+
| Figure                              | 800 MHz       | 1 GHz         |
+=====================================+===============+===============+
| ``clk`` period                      | 1,250 ps      | 1,000 ps      |
+-------------------------------------+---------------+---------------+
| Completion ports (44.8%)            | 560 ps        | 448 ps        |
+-------------------------------------+---------------+---------------+
| Release ports (40%)                 | 500 ps        | 400 ps        |
+-------------------------------------+---------------+---------------+
| Sequence request, scan in ``func``  | 625 ps        | 500 ps        |
| (50%)                               |               |               |
+-------------------------------------+---------------+---------------+
| Sequence grant (54.4%)              | 680 ps        | 544 ps        |
+-------------------------------------+---------------+---------------+
| Slice ports (50%)                   | 625 ps        | 500 ps        |
+-------------------------------------+---------------+---------------+
| APB                                 | 4 ns of 10 ns | 4 ns of 10 ns |
+-------------------------------------+---------------+---------------+
| Crossing and reset bound            | 1,250 ps      | 1,000 ps      |
+-------------------------------------+---------------+---------------+
| SRAM accessed every cycle, idle     | 3.0, 0.2 mW   | 3.75, 0.2 mW  |
+-------------------------------------+---------------+---------------+
| IR share at virus power, slice, top | 0.6%, 1.8%    | 0.8%, 1.6%    |
+-------------------------------------+---------------+---------------+

The port budgets keep their share of the period, because the logic on the
chip's side of a port runs on the same clock. The time left inside the block
is then shorter at 1 GHz for every port, so a layout that meets 1 GHz meets
the 800 MHz budgets too. The constraints of both levels and both modes take
the period and the budgets from one file (constraints/ore_grade.tcl), which
reads the grade from the variable ``ORE_GRADE``. The layout is built with
the 1 GHz constraints, and each sign-off configuration sets the grade of
its constraints. The hand-off views carry the constraints of both grades;
the netlist, Liberty, LEF, GDS and SPEF are those of the one layout.

The testbench and the reference model are those of release 1.3 and are not
changed for the grade. The sign-off runs each grade's bench at the grade's
period, so the 1 GHz virus and sustained power come from 1 GHz activity. An
SRAM access costs the same energy at either clock, so an SRAM accessed every
cycle is booked at 3.75 mW at 1 GHz.

16.1 Closure
------------

Release 1.3's layouts, timed at 1,000 ps, missed setup by about 71 ps in the
slice, 152 ps at the top and 169 ps flat. These figures take the slacks of
R16 at 1,250 ps less 250 ps, with the cells of an 800 MHz repair. The plan
was to change the RTL first where a 1 GHz report named the path (a copy of
the release walk's head for the ready table, a register stage in the release
arbiter), then threshold swaps, then layout. The first 1 GHz layouts (R17)
closed without any RTL change, because timing repair at every stage works
to the 1 GHz period. The named paths kept the slacks of the following table
(timed at SS with the routed parasitics and the 1 GHz constraints in a
timing session of the project's own, R17; the sign-off's figures for the
same layouts run about 20 ps lower on the top's ports).

+--------------------------------------+--------+-----------------------------+------------------------------+
| Path                                 | Level  | R16 at 1,000 ps (estimate)  | R17 at 1,000 ps              |
+======================================+========+=============================+==============================+
| Release walk head to ready table     | slice  | -71 ps                      | +86.7 ps                     |
+--------------------------------------+--------+-----------------------------+------------------------------+
| Completion beat to bank write        | slice  |                             | +59.0 ps, the slice's worst  |
+--------------------------------------+--------+-----------------------------+------------------------------+
| Arbiter lane state to target_q       | top    | -152 ps                     | +130.1 ps                    |
+--------------------------------------+--------+-----------------------------+------------------------------+
| Arbiter select to drain_q            | top    | -130 ps                     | +66.3 ps                     |
+--------------------------------------+--------+-----------------------------+------------------------------+
| rel0_ready to mask_q                 | top    |                             | +55.8 ps                     |
+--------------------------------------+--------+-----------------------------+------------------------------+
| seq_gnt_ready to the grant readies   | top    | +12 ps                      | +49.2 ps                     |
+--------------------------------------+--------+-----------------------------+------------------------------+
| seq_req_valid to the input skid      | top    |                             | +50.1 ps                     |
+--------------------------------------+--------+-----------------------------+------------------------------+
| scan_in[13] to slice 3, func         | top    | +1 ps                       | +65.7 ps                     |
+--------------------------------------+--------+-----------------------------+------------------------------+
| Slice 3 to scan_out[12], func        | top    |                             | +70.9 ps                     |
+--------------------------------------+--------+-----------------------------+------------------------------+

Two changes were made in the top's layout, each from a sign-off path at
1 GHz. Hold repair had turned the port buffer of ``seq_gnt_ready`` into a
delay cell of 108 ps, which left its path to the grant readies 1.6 ps. The
buffer is now a fixed LVT buffer, and hold is mended on the branches to the
late-clocked registers. The scan port buffers stand at the spine, 141 um
from their pins, and ``scan_in[13]`` then missed by 1.4 ps, so they are
``BUFx12f`` in LVT. The RTL changes were not made. The head copy would cost 96 scan
flops (about 0.5 points of slice utilization) and lengthen the slice chains
from 1,371 to 1,395 flops. It stays the first change if a later grade or
corner misses on the ready table.

Synthesis maps to LVT and RVT only. Timing repair may take SLVT, which it
does only on paths that still miss after sizing, so the SLVT share is that
of the repair: 2.5% in the slice and 4.1% at the top (R17, against 3.2% and
1.6% in R16, whose synthesis took SLVT too). The threshold flavours share one footprint, so the
share costs no area. At TT the slice's SLVT cells leak 22.0 uW more than
their LVT twins would, and the top's 36.2 uW more, against 31 mW and 263 mW
of power at 800 MHz.

16.2 SRAM Clocks
----------------

Each SRAM clock pin has a buffer beside it (section 9), fed from the net of
the tree that brings the pin closest to the registers' mean arrival. R16
chose the net at the slow corner alone, and all five buffers went onto one
leaf net. Their long wires slow down less than buffers from SS to FF, so
the SRAMs arrived 19.5 ps after the registers at FF after routing, and hold
repair into the SRAM inputs grew from 3,172 cells (R13) to 3,713 (R16),
0.9 points of utilization. The buffers are now chosen against both corners,
with all five in place, in two passes. The wanted lag before routing is
5 ps at SS and 10 ps at FF, because routed wires bring the SRAM pins about
10 ps earlier than the placement estimate. The outcome is given in the
following table.

+------------------------------------------------+----------+----------+-----------+
| Figure                                         | R13      | R16      | R17       |
+================================================+==========+==========+===========+
| SRAM clock after the registers at FF, routed   | 1.3 ps   | 19.5 ps  | 3.5 ps    |
+------------------------------------------------+----------+----------+-----------+
| SRAM clock after the registers at SS, routed   |          | 3 ps     | -10.4 ps  |
+------------------------------------------------+----------+----------+-----------+
| Hold cells in the slice                        | 3,172    | 3,713    | 2,969     |
+------------------------------------------------+----------+----------+-----------+
| Slice utilization after routing                | 53.7%    | 54.8%    | 53.7%     |
+------------------------------------------------+----------+----------+-----------+

The utilization window of 54% plus or minus 1 in the same outline is held
with 1.3 points to spare. The head copy would take 0.5 of them.

16.3 Results
------------

Both layouts were signed off at both grades in R17. The figures that differ
between the grades are given in the following table. Insertion, skew,
utilization, cells and throughput are the same at both grades and are given
in section 15.

+------------------------------+----------------------------+----------------------------+---------------+
| Figure                       | 800 MHz                    | 1 GHz                      | Source        |
+==============================+============================+============================+===============+
| Slice setup at SS, hold at   | +192.7 ps, +8.5 ps         | +65.4 ps, +8.5 ps          | sign-off      |
| FF                           |                            |                            |               |
+------------------------------+----------------------------+----------------------------+---------------+
| Top setup at SS, hold at FF  | +142.1 ps, +16.9 ps        | +28.1 ps, +16.9 ps         | sign-off      |
+------------------------------+----------------------------+----------------------------+---------------+
| Flat setup at SS, hold at FF | +157.8 ps, +8.8 ps         | +43.8 ps, +8.8 ps          | own check     |
+------------------------------+----------------------------+----------------------------+---------------+
| Slice virus power            | 31.15 mW                   | 38.70 mW                   | sign-off, TT  |
+------------------------------+----------------------------+----------------------------+---------------+
| Top virus power, slices      | 263.2 mW                   | 326.4 mW                   | sign-off, TT  |
| included                     |                            |                            |               |
+------------------------------+----------------------------+----------------------------+---------------+
| Slice IR at the virus power, | 0.45%, 0.24% (limit 0.6%)  | 0.56%, 0.31% (limit 0.8%)  | sign-off      |
| VDD and VSS                  |                            |                            |               |
+------------------------------+----------------------------+----------------------------+---------------+
| Top IR at the virus power,   | 0.68%, 0.73% (limit 1.8%)  | 0.83%, 0.91% (limit 1.6%)  | sign-off      |
| VDD and VSS                  |                            |                            |               |
+------------------------------+----------------------------+----------------------------+---------------+
| IR of both levels at 1.25    | 1.41%, 1.22%               | 1.74%, 1.51%               | own check     |
| times the virus power, VDD   |                            |                            |               |
| and VSS                      |                            |                            |               |
+------------------------------+----------------------------+----------------------------+---------------+
