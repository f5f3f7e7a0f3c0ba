===================================
Samsun-ORE Interface Specification
===================================

1 Operation
===========

The block hands out sequence numbers on its south edge, takes completions on
four ports on its west edge and releases them on four ports on its east edge.
A requester asks for a number for an ordered queue, and the block grants that
queue's next number. A consumer later returns a completion for the number on
any completion port, and the block releases the completions of each ordered
queue in sequence order. Configuration, status and error counters are reached
through an APB slave on the south edge.

Ordered queue q (0 to 127) is served by slice q[6:4] as its local queue
q[3:0]. The slice is visible only through the rules below, the ``STATUS``
and ``PARITY_SLICES`` bits and the ``POOL_STATUS_s`` registers.

2 Ports
=======

The ports of ``ore_top`` are listed in the following table, where N is 0 to
3. The external delay of an interface applies to its inputs and outputs
alike, ready included, and counts from the mean clock arrival at the port
registers. Minimum external delays are 0. In ``shift`` mode every port has
4 ns of 10 ns.

The block comes in two speed grades, with ``clk`` at 1,250 ps (800 MHz)
and at 1,000 ps (1 GHz). The table of ports gives the external delays of
the 800 MHz grade. The 1 GHz grade keeps each interface's share of the
period, as listed in the following table. APB keeps 4 ns of 10 ns at both
grades.

+-------------------------------+--------+----------+--------+
| Interface                     | Share  | 800 MHz  | 1 GHz  |
+===============================+========+==========+========+
| Completion (``cmpN_*``)       | 44.8%  | 560 ps   | 448 ps |
+-------------------------------+--------+----------+--------+
| Release (``relN_*``)          | 40%    | 500 ps   | 400 ps |
+-------------------------------+--------+----------+--------+
| Sequence request, scan ports  | 50%    | 625 ps   | 500 ps |
| and ``scan_en`` on ``clk``    |        |          |        |
+-------------------------------+--------+----------+--------+
| Sequence grant                | 54.4%  | 680 ps   | 544 ps |
+-------------------------------+--------+----------+--------+

+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| Port                       | Dir | Width | Clock      | Edge           | External   | Meaning                        |
|                            |     |       |            |                | delay      |                                |
+============================+=====+=======+============+================+============+================================+
| ``clk``                    | in  | 1     |            | southwest      |            | core clock, 1,250 or 1,000 ps  |
|                            |     |       |            | corner         |            |                                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``rst_n``                  | in  | 1     | async      | southwest      |            | core reset, active low         |
|                            |     |       |            | corner         |            |                                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``pclk``                   | in  | 1     |            | south          |            | APB clock, 10 ns               |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``presetn``                | in  | 1     | async      | south          |            | APB reset, active low          |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``scan_en``                | in  | 1     | clk and    | south          | 625 ps,    | 1 in ``shift`` mode only       |
|                            |     |       | pclk       |                | 4 ns on    |                                |
|                            |     |       |            |                | pclk       |                                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``scan_in[35:0]``          | in  | 36    | clk        | south          | 625 ps     | chain c on bit c, slice s on   |
|                            |     |       |            |                |            | [4s+3:4s]                      |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``scan_out[35:0]``         | out | 36    | clk, pclk  | south          | 625 ps,    | tied to 0 in the RTL           |
|                            |     |       | for bit 35 |                | 4 ns for   |                                |
|                            |     |       |            |                | bit 35     |                                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``cmpN_valid``             | in  | 1     | clk        | west           | 560 ps     | beat offered                   |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``cmpN_ready``             | out | 1     | clk        | west           | 560 ps     | beat taken                     |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``cmpN_queue``             | in  | 7     | clk        | west           | 560 ps     | ordered queue                  |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``cmpN_seq``               | in  | 6     | clk        | west           | 560 ps     | sequence number                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``cmpN_event``             | in  | 96    | clk        | west           | 560 ps     | event of this beat             |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``cmpN_dest``              | in  | 8     | clk        | west           | 560 ps     | destination queue of this beat |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``cmpN_first``,            | in  | 1     | clk        | west           | 560 ps     | first and last beat of a       |
| ``cmpN_last``              |     |       |            |                |            | completion                     |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``relN_valid``             | out | 1     | clk        | east           | 500 ps     | release offered                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``relN_ready``             | in  | 1     | clk        | east           | 500 ps     | release taken                  |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``relN_event``             | out | 96    | clk        | east           | 500 ps     | released event                 |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``relN_dest``              | out | 8     | clk        | east           | 500 ps     | destination queue              |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``seq_req_valid``          | in  | 1     | clk        | south          | 625 ps     | request offered                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``seq_req_ready``          | out | 1     | clk        | south          | 625 ps     | request taken                  |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``seq_req_queue``          | in  | 7     | clk        | south          | 625 ps     | ordered queue                  |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``seq_gnt_valid``          | out | 1     | clk        | south          | 680 ps     | grant offered                  |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``seq_gnt_ready``          | in  | 1     | clk        | south          | 680 ps     | grant taken                    |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``seq_gnt_num``            | out | 6     | clk        | south          | 680 ps     | granted number                 |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``apb_psel``,              | in  | 1     | pclk       | south          | 4 ns       | APB control                    |
| ``apb_penable``,           |     |       |            |                |            |                                |
| ``apb_pwrite``             |     |       |            |                |            |                                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``apb_paddr``              | in  | 12    | pclk       | south          | 4 ns       | byte address                   |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``apb_pwdata``             | in  | 32    | pclk       | south          | 4 ns       | write data                     |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``apb_prdata``             | out | 32    | pclk       | south          | 4 ns       | read data                      |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+
| ``apb_pready``,            | out | 1     | pclk       | south          | 4 ns       | APB response                   |
| ``apb_pslverr``            |     |       |            |                |            |                                |
+----------------------------+-----+-------+------------+----------------+------------+--------------------------------+

3 Transfers
===========

Every interface but APB uses valid and ready. A transfer takes place at a
rising edge of ``clk`` at which valid and ready are both high. Once the block
raises a valid output, it holds valid and data stable until the transfer.
Data outputs are free while their valid is low. The block looks at an input
only at a transfer. A source may change or withdraw its offer before
then. No ready output depends on a valid input in the same cycle, and all
ports are registered inside the block. The APB slave follows the usual
setup and access phases, with ``apb_pready`` low until the access is
answered. ``apb_prdata`` and ``apb_pslverr`` are free while ``apb_pready``
is low.

4 Sequence Numbers and Grants
=============================

4.1 Window
----------

Each ordered queue has a tail (the next number to grant) and a head (the next
number to release). Both are 7 bits wide, a 6-bit number and a wrap bit, and
both are 0 after a core reset. The window is full when tail - head = 64. A
number n is outstanding in its queue when (n - head[5:0]) mod 64 <
(tail - head) mod 128. A number is received once a first beat for it has
been accepted and kept, and it stays received until it is released. The
head advances when the slice reads the number's slot, which can be before
its parts leave the release port.

4.2 Grant Rules
---------------

Grants are returned in the order in which their requests transferred, across
the whole block, at most one a cycle. The grant for queue q carries
tail[5:0] of q, and the tail then advances by one. When requests keep coming,
``seq_gnt_ready`` is high and nothing holds them, one grant is made each
cycle.

A request is held at its slice while any of the following holds:

- The window of its queue is full.
- Its slice has fewer free pool credits than the adopted ``FRAG_RESERVE``
  value R.
- A change of ``FRAG_RESERVE`` is pending at its slice (section 10.3).

Every later request waits behind a held one, whatever its queue, and
``seq_req_ready`` can fall meanwhile. Its slice can already have granted it,
with its R credits taken, while its grant waits its turn. A held request is
granted once the condition clears. It is dropped only by a core reset. Each
grant takes R credits from its slice.

5 Completions
=============

5.1 Beats
---------

A completion has one to eight beats, all on one port. The first beat has
``cmpN_first`` = 1 and the last has ``cmpN_last`` = 1, so a single beat has
both. Every beat carries the same queue and number, and no beat of another
completion comes between them on that port. Beats of different ports
interleave freely. The block sends each beat to slice ``cmpN_queue[6:4]``.
A beat with ``cmpN_first`` = 0 is matched to its completion by port and slice
alone, and its local queue and number are not compared with those of the
first beat.

5.2 Kept Parts
--------------

The first beat of an accepted completion is kept as the slot, which holds
its event and destination. Beats 2 to 1+R are kept as fragments in beat
order, each with its own event and destination. A completion over that
length is a protocol error of kind (e) (section 8.1). The number becomes
ready when the beat carrying ``last`` has been accepted and the slot and all
kept fragments are written.

5.3 Pool Credits
----------------

At the accepted beat that carries ``last``, the completion returns R minus
the number of fragments it kept. The credit of each fragment returns when the
fragment is released. With no numbers open and no fragments held, a slice
has 256 free entries and 256 free credits.

5.4 Flow
--------

Each slice takes one beat a cycle and serves the ports round-robin. No port
is starved. A beat is accepted when the slice's check stage passes it on.
That is a fixed number of cycles after its transfer at the port while
nothing waits for that slice, and later when beats wait in front of a busy
slice (section 7). A beat that closes a completion can also wait in that
stage for room in its slot bank. ``cmpN_ready`` falls when the port's front
beat cannot move on to its slice. No beat that has transferred is lost.

6 Releases
==========

The numbers of each ordered queue are released in sequence order, and each
completed number is released once. A released number gives its slot first
and then its kept fragments in beat order, each as one transfer of its own
event and destination. All parts of one completion leave on one release port
as consecutive transfers on that port. Which port that is, is free.

No two parts of one ordered queue transfer at the same edge, and a part of
one queue never transfers before an earlier part of that queue. Releases of
different ordered queues are not ordered. A queue can release on consecutive
cycles, and a chain gives one part a cycle while its port is ready. A number
whose completion has not been accepted holds back every later number of its
queue.

A core reset can cut a completion after any of its parts has been released.
No further part of that completion follows.

A release carries no queue or number. A consumer that needs them carries
them in the event.

7 Requests That Meet
====================

The outcome wherever two requests meet on one number, slot, bank, pool or
register is given in the following table. Where the table says the order is
free, either order can be seen, and the result is the same apart from
timing.

+------------------------------------+----------------------------------------------------------------+
| Meeting                            | Outcome                                                        |
+====================================+================================================================+
| Two first beats for one number     | The slice keeps the first beat it takes. The other is          |
|                                    | discarded as kind (b) and its following beats as kind (c),     |
|                                    | whether or not the first completion is ready yet. Where the    |
|                                    | two arrive on different ports, which one the slice takes first |
|                                    | is free. When the second arrives on the port of the first      |
|                                    | while that completion is still open, it is refused as kind (d) |
|                                    | instead.                                                       |
+------------------------------------+----------------------------------------------------------------+
| First beat on a port with an open  | The first beat and its own further beats up to and including   |
| completion                         | the next beat with ``first`` = 0 that carries ``last`` are     |
|                                    | discarded as kind (d). A first beat that arrives while the     |
|                                    | port is discarding, with or without ``last``, is refused as    |
|                                    | kind (d) again. The open completion then takes the beats that  |
|                                    | follow, and its data and order do not change (section 8.1).    |
+------------------------------------+----------------------------------------------------------------+
| Beats of several ports for one     | The slice takes one a cycle, round-robin over the ports. The   |
| slice                              | order between ports is free, and the beats of one port keep    |
|                                    | their order.                                                   |
+------------------------------------+----------------------------------------------------------------+
| Completion write and release read  | The read goes first and the write waits in the bank's staging  |
| on one bank                        | buffer. When that buffer is full, its oldest write goes first  |
|                                    | and the walk picks a queue whose head lies in another bank. If |
|                                    | the oldest write is a closing slot that waits for its last     |
|                                    | fragment's pool write, the slice takes no beat until that      |
|                                    | write. Neither data nor order changes.                         |
+------------------------------------+----------------------------------------------------------------+
| Chain read and fragment write on   | The read goes first and the write waits in the pool's staging  |
| the pool                           | buffer. When that buffer is full, the slice stops taking beats |
|                                    | and the ports whose front beat targets it hold ``cmpN_ready``  |
|                                    | low. No beat is lost, and the chain keeps one part a cycle     |
|                                    | while its port is ready.                                       |
+------------------------------------+----------------------------------------------------------------+
| Slot reuse                         | A slot is written for number n+64 only after n has been        |
|                                    | released, since a number is outstanding only inside the        |
|                                    | window. Read and write of one slot never meet.                 |
+------------------------------------+----------------------------------------------------------------+
| Grant against a full window        | The request is held, and later requests wait behind it. It is  |
|                                    | granted after a release of its queue frees a slot. The delay   |
|                                    | from that release is free.                                     |
+------------------------------------+----------------------------------------------------------------+
| Grant against missing pool credits | The request is held, and later requests wait behind it. It is  |
|                                    | granted once the free credits of its slice reach R.            |
+------------------------------------+----------------------------------------------------------------+
| Grant and ``FRAG_RESERVE`` write   | A grant made before the slice adopts the new value takes the   |
|                                    | old R, and its completion keeps at most 1+R beats of the old   |
|                                    | R.                                                             |
+------------------------------------+----------------------------------------------------------------+
| ``FRAG_RESERVE`` write with        | Grants at that slice are held until every number it granted    |
| numbers open                       | has had its last beat accepted. The slice then adopts the      |
|                                    | value, and grants resume (section 10.3).                       |
+------------------------------------+----------------------------------------------------------------+
| Two lanes for one slice            | A slice with a release in flight uses only that lane, which    |
|                                    | keeps its releases in order. Between slices, which one a lane  |
|                                    | serves first is free.                                          |
+------------------------------------+----------------------------------------------------------------+
| Counter increment and clearing     | The counter restarts from the errors counted in the cycle of   |
| write                              | the clear, and no error is lost.                               |
+------------------------------------+----------------------------------------------------------------+
| Counter increment and read         | The read returns a value from some cycle between the start of  |
|                                    | the access and its answer.                                     |
+------------------------------------+----------------------------------------------------------------+
| APB access and core reset          | Section 9.4.                                                   |
+------------------------------------+----------------------------------------------------------------+

8 Errors
========

8.1 Protocol Errors
-------------------

A beat that breaks the completion rules is accepted like any other,
discarded and counted once in ``PROTOCOL_ERRORS``, even where it fits more
than one of the kinds in the following table. ``cmpN_ready`` is not held off
for it. Apart from the discarding state of kind (d), it changes no other
state.

+------+----------------------------------------------+------------------------------------------------+
| Kind | Beat                                         | Effect                                         |
+======+==============================================+================================================+
| \(a) | first beat whose number is not outstanding   | discarded, and the port gets no open           |
|      | in its queue                                 | completion                                     |
+------+----------------------------------------------+------------------------------------------------+
| \(b) | first beat whose number has already been     | discarded, and the port gets no open           |
|      | received and not yet released, whether or    | completion                                     |
|      | not its ready bit is set                     |                                                |
+------+----------------------------------------------+------------------------------------------------+
| \(c) | beat with ``first`` = 0 on a port that has   | discarded                                      |
|      | no open completion in that slice             |                                                |
+------+----------------------------------------------+------------------------------------------------+
| \(d) | first beat on a port whose completion in     | discarded with its own further beats up to the |
|      | that slice is still open                     | one carrying ``last``, and the open completion |
|      |                                              | stays open                                     |
+------+----------------------------------------------+------------------------------------------------+
| \(e) | beat past the first 1+R beats of a           | discarded, and the number becomes ready after  |
|      | completion, up to the one carrying ``last``  | the beat carrying ``last`` has been accepted   |
+------+----------------------------------------------+------------------------------------------------+

A first beat of kind (d) that does not carry ``last`` starts discarding on
its port in that slice. Every following beat there is discarded and counted
once, up to and including the next beat with ``first`` = 0 that carries
``last``. A first beat that arrives while the port is discarding, with or
without ``last``, is refused as kind (d) again, and discarding goes on.
After the discarded completion's last beat, the open completion takes the
beats with ``first`` = 0 that follow. A core reset clears the discarding
state with the open completion.

The beats that follow a first beat discarded as kind (a) or (b) on a port
with no open completion are of kind (c) and are counted one by one. Under
kind (e) the last kept beat is written as the end of the chain, with no
further entry allocated. With R = 0 only the first beat is kept. A discarded
beat is counted within 16 ``clk`` cycles of its acceptance (section 5.4),
and never left uncounted.

8.2 Parity Errors
-----------------

Slot and pool words carry byte parity over their 113 data bits, checked on
every read for a release. A word read with any parity error adds one to
``PARITY_ERRORS`` and is still released. When the error lies in the pointer
or in the chain flag, the chain stops after that part. The entries
behind it are neither released nor freed. ``POOL_STATUS_s`` shows them as
used, with their credits, until a core reset. The walk also stops after 7
fragments. A working memory gives no parity error, and these cases cannot
be reached from the ports.

9 Resets
========

9.1 State After a Reset
-----------------------

The state that a reset of one domain alone leaves is given in the following
table. Both clocks must run while their reset is asserted. SRAM contents are
not cleared, since no slot or pool word is read before it has been written
again.

+------------------------------------+----------------------------------+----------------------------------+
| State                              | Core reset alone (``rst_n``)     | APB reset alone (``presetn``)    |
+====================================+==================================+==================================+
| Windows                            | head = tail = 0 in all queues    | kept, engine runs on             |
+------------------------------------+----------------------------------+----------------------------------+
| Ready bits, received numbers       | cleared                          | kept                             |
+------------------------------------+----------------------------------+----------------------------------+
| Staging buffers, open completions  | emptied                          | kept                             |
+------------------------------------+----------------------------------+----------------------------------+
| Pool                               | 256 entries and 256 credits free | kept                             |
|                                    | in each slice                    |                                  |
+------------------------------------+----------------------------------+----------------------------------+
| Requests not yet granted           | dropped                          | kept                             |
+------------------------------------+----------------------------------+----------------------------------+
| Release buffers, lanes, port       | emptied                          | kept                             |
| registers                          |                                  |                                  |
+------------------------------------+----------------------------------+----------------------------------+
| ``FRAG_RESERVE``, adopted value    | 7                                | kept                             |
+------------------------------------+----------------------------------+----------------------------------+
| ``STATUS``                         | 0                                | kept                             |
+------------------------------------+----------------------------------+----------------------------------+
| ``PROTOCOL_ERRORS``,               | 0                                | kept                             |
| ``PARITY_ERRORS``,                 |                                  |                                  |
| ``PARITY_SLICES``                  |                                  |                                  |
+------------------------------------+----------------------------------+----------------------------------+
| Core ports                         | ready and valid low during the   | run on                           |
|                                    | reset                            |                                  |
+------------------------------------+----------------------------------+----------------------------------+
| APB side and handshake             | runs on, core register accesses  | idle, access in flight abandoned |
|                                    | end with ``apb_pslverr``         |                                  |
+------------------------------------+----------------------------------+----------------------------------+

9.2 Core Reset at the Ports
---------------------------

``rst_n`` can fall at any time and for any length. The reset reaches the core
registers through its synchronizer and three registers. Transfers can still
take place at the first four rising edges of ``clk`` after ``rst_n`` falls.
What enters the block at those edges is dropped with the rest of the state.
A grant or release that transfers at those edges is a valid output of the
state before the reset. After the fourth edge, all ready outputs,
``seq_gnt_valid`` and ``relN_valid`` are low until the reset ends.

No transfer takes place at the first six rising edges of ``clk`` at which
``rst_n`` is sampled high. These cover the synchronizer, the three
registers and the first cycle after the reset ends. Transfers can take place
from the seventh edge on, and the ready outputs are high by the sixteenth
edge unless something holds them. For a reset shorter than four cycles,
transfers can still take place at the first four edges after the fall, and
none takes place from the fifth edge after the fall to the sixth edge that
samples ``rst_n`` high. Where ``rst_n`` changes close to a ``clk`` edge,
each count can be one edge later.

9.3 APB Reset at the Ports
--------------------------

``presetn`` can fall at any time. From the fall until the reset ends,
``apb_pready`` and ``apb_pslverr`` are low, and an access that has not
completed when ``presetn`` falls is abandoned and gets no response. The
APB slave's registers take the reset at the second rising edge of ``pclk``
after the fall, all at that one edge, or one edge later where ``presetn``
falls close to an edge. A write in flight may or may not take effect, and
one that takes effect is the write that was issued, to its register and
with its data.

The requester must not start an access while ``presetn`` is low or at the
first rising edge of ``pclk`` at which it is sampled high. An access whose
setup phase begins at the second such edge or later is served normally.
That edge starts the first cycle after the reset ends.

9.4 APB Access During a Core Reset
----------------------------------

The window of an APB access runs from the start of its setup phase to the
rising edge at which ``apb_pready`` is sampled high. Seen from ``pclk``, the
core reset lasts from the fall of ``rst_n`` to the fourth rising edge of
``pclk`` at which ``rst_n`` is sampled high. An access to a core register
whose window overlaps the core reset, however short, ends with
``apb_pslverr`` = 1 and read data 0, and a write is dropped. Where an end of
the core reset lies within three ``pclk`` cycles of an end of the window,
either outcome is allowed. An access that ends without ``apb_pslverr`` has
taken full effect, and a read that so ends returns the value that the
register held when the core side took the access, even where a core reset
followed it.

9.5 Numbers Granted Before a Core Reset
---------------------------------------

Numbers granted before a core reset must not be returned after it. A beat
for such a number is checked like any other. It is a protocol error when
its number is not outstanding in the new window. Where the number has been
granted again, the block cannot tell the two apart.

10 Registers
============

10.1 Register Map
-----------------

The registers are listed in the following table. All are 32 bits wide and
are core registers in ``clk``, reached from ``pclk`` through a four-phase
handshake.

+------------------+---------------------+--------------------+-------------+----------------------------------------------+
| Address          | Name                | Access             | Reset       | Bits                                         |
+==================+=====================+====================+=============+==============================================+
| 0x000            | ``FRAG_RESERVE``    | read, write        | 7           | [2:0] credits reserved per grant, 0 to 7     |
+------------------+---------------------+--------------------+-------------+----------------------------------------------+
| 0x004            | ``STATUS``          | read               | 0           | [7:0] ``FRAG_RESERVE`` change pending, bit s |
|                  |                     |                    |             | for slice s                                  |
+------------------+---------------------+--------------------+-------------+----------------------------------------------+
| 0x008            | ``PROTOCOL_ERRORS`` | read, write clears | 0           | [31:0] discarded beats                       |
+------------------+---------------------+--------------------+-------------+----------------------------------------------+
| 0x00C            | ``PARITY_ERRORS``   | read, write clears | 0           | [31:0] words read with a parity error        |
+------------------+---------------------+--------------------+-------------+----------------------------------------------+
| 0x010            | ``PARITY_SLICES``   | read, write 1 to   | 0           | [7:0] parity error seen, bit s for slice s   |
|                  |                     | clear              |             |                                              |
+------------------+---------------------+--------------------+-------------+----------------------------------------------+
| 0x020 + 4s, s =  | ``POOL_STATUS_s``   | read               | 0x0100_0100 | [8:0] free pool entries (0 to 256) and       |
| 0 to 7           |                     |                    |             | [24:16] free credits (0 to 256) of slice s   |
+------------------+---------------------+--------------------+-------------+----------------------------------------------+

10.2 Access Rules
-----------------

An access to an address not in the map, or with ``apb_paddr[1:0]`` not 0,
ends with ``apb_pslverr`` = 1 and read data 0 and has no effect. The APB side
answers it without a core request. A write to ``STATUS`` or
``POOL_STATUS_s`` has no effect and ends without error. A write of any value
to a counter clears it, and a counter stops at all ones. Bits not listed
read as 0, and writes to them are ignored. An access completes within 24
``pclk`` cycles of the start of its setup phase unless an APB reset abandons
it.

10.3 FRAG_RESERVE Change
------------------------

``FRAG_RESERVE`` reads back the value last written. Each slice works with
the value it has adopted. Bit s of ``STATUS`` is 1 while the register
differs from the value adopted by slice s, and grants at that slice are then
held. Once every number that slice has granted has had its last beat
accepted (section 5.4), the slice adopts the register value within 16
``clk`` cycles, and its bit returns to 0. A write back to the adopted value
clears the bit without a change.

10.4 Pool Status
----------------

``POOL_STATUS_s`` shows the free entries and free credits of slice s. After
a core reset, and whenever the slice has no open numbers and no fragments
held, it reads 0x0100_0100, unless entries were lost behind a parity error.

10.5 PARITY_SLICES
------------------

``PARITY_SLICES`` shows which slices have read a word with a parity error,
where ``PARITY_ERRORS`` gives only their number. Its fields are given in
the following table.

+--------+------------------------+-------+--------------------------------------------------------------+
| Bits   | Access                 | Reset | Meaning                                                      |
+========+========================+=======+==============================================================+
| [7:0]  | read, write 1 to clear | 0     | bit s is 1 once slice s has read a word with a parity error  |
+--------+------------------------+-------+--------------------------------------------------------------+
| [31:8] | read                   | 0     | read as 0, and writes to them are ignored                    |
+--------+------------------------+-------+--------------------------------------------------------------+

Bit s is set by every word that slice s reads with a parity error, the
event that adds one to ``PARITY_ERRORS`` (section 8.2), and it is set no
later than the counter counts that error. It stays set until a write clears
it or a core reset. A write clears the bits written as 1 and keeps those
written as 0, so writing back a value that was read clears exactly the
errors seen and keeps any that came since. An access to 0x010 ends without
``apb_pslverr`` unless a core reset overlaps it (section 9.4). It takes the
same handshake and time limit as every other core register.

The outcome where a parity error meets an access to ``PARITY_SLICES`` is
given in the following table.

+--------------------------------------+----------------------------------------------------------------+
| Meeting                              | Outcome                                                        |
+======================================+================================================================+
| Parity error and a write that clears | The bit is set, so no error is lost. ``PARITY_ERRORS`` keeps   |
| its bit, in the same ``clk`` cycle   | the same error (section 7).                                    |
+--------------------------------------+----------------------------------------------------------------+
| Parity error and a write that clears | The written bits are cleared and the bit of the error is set.  |
| other bits, in the same cycle        |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| Parity errors in several slices in   | Each of their bits is set.                                     |
| one cycle                            |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| Parity error and read                | The read returns the register from some cycle between the      |
|                                      | start of the access and its answer.                            |
+--------------------------------------+----------------------------------------------------------------+

The register follows the rows of the error counters in section 9.1. A core
reset clears it. An APB reset alone keeps it, and the slices go on setting
bits during that reset. A clearing write that an APB reset abandons may or
may not take effect (section 9.3). An access whose setup phase begins in the
first ``pclk`` cycle after a reset ends does what the following table gives.

+-------------------------+------------------------------------------------------------------------+
| Reset                   | Access in the first ``pclk`` cycle after the reset                     |
+=========================+========================================================================+
| Core reset (``rst_n``)  | The access overlaps the core reset as the APB side sees it. It ends    |
|                         | with ``apb_pslverr`` and read data 0, and a write is dropped. Where    |
|                         | the end of the core reset lies within three ``pclk`` cycles of the end |
|                         | of its window, it may instead read 0 without error (section 9.4). The  |
|                         | register holds 0 from the end of the reset, and a parity error in any  |
|                         | later cycle sets its bit.                                              |
+-------------------------+------------------------------------------------------------------------+
| APB reset (``presetn``) | The access is served normally (section 9.3). A read returns the bits   |
|                         | kept through the reset, and a write clears the bits written as 1.      |
+-------------------------+------------------------------------------------------------------------+

11 Performance
==============

The performance figures are given in the following table. The testbench
prints each measured figure on a ``FIGURE`` line under the name shown.

+---------------------------+----------------------------------------------+----------------------------------+
| Figure                    | Condition                                    | Bound                            |
+===========================+==============================================+==================================+
| ``completions_per_cycle`` | each cycle's four front beats target four    | 4 at peak, 3.96 or more measured |
|                           | different slices, windows filled             |                                  |
+---------------------------+----------------------------------------------+----------------------------------+
| ``releases_per_cycle``    | as above, release ports ready                | 4 at peak, 3.96 or more measured |
+---------------------------+----------------------------------------------+----------------------------------+
| Per slice                 | single-beat completions from filled windows  | 1 beat in and 1 part out a       |
|                           |                                              | cycle, and never more            |
+---------------------------+----------------------------------------------+----------------------------------+
| Grants                    | nothing holds the requests                   | 1 a cycle                        |
+---------------------------+----------------------------------------------+----------------------------------+
| ``empty_latency_cycles``  | empty queue, no contention                   | 12 or fewer (8 planned)          |
+---------------------------+----------------------------------------------+----------------------------------+

The latency is L cycles when the last beat of a completion transfers at
edge t and the release valid is first sampled high with its slot at edge
t+L. A rate is the number of transfers in a measured interval divided by
its cycles. One grant a cycle cannot feed four completions a cycle for long,
and the interval therefore lies inside the drain of filled windows, with
``FRAG_RESERVE`` at 0.

12 Consumer Rules
=================

The block relies on the following rules. They are not checked, apart from
what section 8 discards.

- Numbers granted before a core reset are not returned after it (section
  9.5).
- The beats of one completion arrive on one port, one after another, with
  the same queue and number (section 5.1).
- Every granted number is returned once, with a beat carrying ``last``. An
  unreturned number stops its queue and holds a ``FRAG_RESERVE`` change at
  its slice. A completion that is never finished keeps its port's context
  open in that slice. Every later first beat on that port for the slice is
  then discarded as kind (d), and the number holds back its queue until a
  core reset.
- A second return of a number is refused only until the first return has
  been released. After the number has been granted again, a late second
  return is taken as the completion of the new grant. A stale number after a
  core reset is taken in the same way when it is outstanding in the new
  window.
- The APB requester starts no access during an APB reset or at the first
  edge after it (section 9.3).
- Both clocks run while their resets are asserted, and ``scan_en`` is 0 in
  functional operation. In ``func`` mode ``pclk`` runs without stopping.
