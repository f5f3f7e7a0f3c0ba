============================
Samsun-ORE Integration Notes
============================

1 Block
=======

Samsun-ORE is delivered as one hard block, ``ore_top``, of 453.6 x 330.48 um
(149,906 um2, R11) in ASAP7. It holds eight placed copies of the hardened
slice ``ore_slice``, and each slice holds five ``fakeram_256x128`` SRAMs. The
core clock ``clk`` runs at 1,250 ps (800 MHz) or, in the 1 GHz grade, at
1,000 ps, and the APB clock ``pclk`` at 10 ns. The ports, registers and
behaviour are specified in the Samsun-ORE Interface Specification, and the
floorplan, clocking and power grid in the Samsun-ORE Ordered-Release Engine
specification.

The views were read on the layouts of run R11, and figures marked R11 were
measured on them. The release run R12 rebuilt both levels from a clean
checkout to the same DEF and netlists (the GDS files differ only in about a
thousand bytes of their record dates) and signed them off at both levels.
Figures marked with an earlier run come from that run on the previous
outline of 443.2 x 334.8 um. Unmarked figures are specification values.

Release 1.3 (R16) rebuilt both levels with ``PARITY_SLICES`` in the top and
spare groups in the slices' SRAM channels, in the same outline, pins,
bumps and grid. Its views were made by the same targets and signed off,
but not read again as a whole in the integrator's tools. Figures marked
R16 were measured on them, and the run records give the rest of R16's
figures.

Release 2.0 (R17) rebuilt both levels with the 1 GHz constraints in the
same outline, pins, bumps and grid, and signed each layout off at both
grades. Its views were made by the same targets, with the constraints of
both grades, but not read again as a whole in the integrator's tools.
Figures marked R17 were measured on them.

Release 2.1 (R18) rebuilt both levels with the APB reset change in the same
outline, pins, bumps and grid. The slice's layout is that of release 2.0
byte for byte, and the top's RTL changed only in its APB reset. Its views
were made by the same targets, but not read again as a whole in the
integrator's tools. Figures marked R18 were measured on them.

2 Views
=======

The views of the block are listed in the following table. The slice has the
same set under the name ``ore_slice``. Each folder also holds a
``SHA256SUMS`` file with the checksum of every view.

+----------+--------------------------+------------------+------------------------------------+
| View     | Files                    | Corners or modes | Content                            |
+==========+==========================+==================+====================================+
| GDS      | ``ore_top.gds``          | one              | layout of the top with the slice's |
|          |                          |                  | layout merged in, SRAMs as the     |
|          |                          |                  | kit's empty cells                  |
+----------+--------------------------+------------------+------------------------------------+
| LEF      | ``ore_top.lef``          | one              | abstract with outline, signal pins |
|          |                          |                  | and their layers, VDD and VSS      |
|          |                          |                  | pins, obstructions                 |
+----------+--------------------------+------------------+------------------------------------+
| Liberty  | ``ore_top_slow.lib``     | SS 0.63 V 100 C  | port timing with the clock         |
|          | ``ore_top_typical.lib``  | TT 0.70 V 25 C   | insertion, each corner written in  |
|          | ``ore_top_fast.lib``     | FF 0.77 V 0 C    | a session of its own               |
+----------+--------------------------+------------------+------------------------------------+
| Netlist  | ``ore_top.v``            | one              | Verilog of the top with the slices |
|          |                          |                  | as cells, scan chains stitched, no |
|          |                          |                  | taps or fillers                    |
+----------+--------------------------+------------------+------------------------------------+
| SPEF     | ``ore_top_slow.spef``    | slow, typical,   | parasitics of the top's own 25,929 |
|          | ``ore_top_typical.spef`` | fast             | nets                               |
|          | ``ore_top_fast.spef``    |                  |                                    |
+----------+--------------------------+------------------+------------------------------------+
| SDC      | ``ore_top_800mhz.func``  | ``func``,        | constraints of the block against   |
|          | ``.sdc``,                | ``shift``, each  | its own netlist, one file a grade  |
|          | ``ore_top_800mhz.shift`` | at 800 MHz and   | and mode                           |
|          | ``.sdc``, and the same   | 1 GHz            |                                    |
|          | with ``1ghz``            |                  |                                    |
+----------+--------------------------+------------------+------------------------------------+

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics. They are extracted in separate sessions and
agree on the total capacitance of every net within 2 parts per million.
They differ only in the numbering of internal nodes (R11).

Release 2.0 is one layout of each level that serves two speed grades,
``clk`` at 1,250 ps (800 MHz) and at 1,000 ps (1 GHz). Only the constraints
differ between the grades, so the hand-off holds an SDC file for each grade
and mode, and one GDS, LEF, netlist, set of Liberty views and set of SPEF
files. The Liberty views were written from the 1 GHz constraints. Their
arcs come from the layout and the corner, and the period and port budgets,
which are all that differ between the grades, change no arc, so they serve
both grades. A chip at 800 MHz reads the ``800mhz`` files. Release 1.x
named its files ``ore_top.func.sdc`` and ``ore_top.shift.sdc``, which were
800 MHz constraints.

The Liberty views carry no power data and the LEF views no antenna data.
The area stated in the top's Liberty view (90,495 um2) is that of its
placed instances, not of the outline.

3 Pins
======

The block has 1,083 signal pins. Their count by edge and layer is given in
the following table, counted from the LEF view (R11). Every pin is one
rectangle of the layer's minimum width, 0.288 um deep from the edge.

+--------+--------+-------+------------------------------------+------------------------+
| Edge   | Layer  | Pins  | Ports                              | Position               |
+========+========+=======+====================================+========================+
| west   | M4     | 242   | ``cmpN_*``, alternating with M6    | y 141.41 to 189.00 um  |
+--------+--------+-------+------------------------------------+------------------------+
| west   | M6     | 242   | ``cmpN_*``, alternating with M4    | y 141.50 to 189.09 um  |
+--------+--------+-------+------------------------------------+------------------------+
| east   | M4     | 212   | ``relN_valid``, ``relN_event``,    | y 141.41 to 189.00 um  |
|        |        |       | ``relN_dest``                      |                        |
+--------+--------+-------+------------------------------------+------------------------+
| east   | M6     | 212   | ``relN_ready``, ``relN_event``,    | y 141.50 to 189.09 um  |
|        |        |       | ``relN_dest``                      |                        |
+--------+--------+-------+------------------------------------+------------------------+
| south  | M5     | 2     | ``clk``, ``rst_n``                 | x 1.01 and 10.66 um    |
+--------+--------+-------+------------------------------------+------------------------+
| south  | M5     | 100   | ``seq_req_*``, ``seq_gnt_*``,      | x 227.81 to 237.48 um  |
|        |        |       | ``pclk``, ``presetn``, ``apb_*``   |                        |
+--------+--------+-------+------------------------------------+------------------------+
| south  | M7     | 73    | ``scan_in``, ``scan_out``,         | x 121.02 to 345.06 um  |
|        |        |       | ``scan_en``                        |                        |
+--------+--------+-------+------------------------------------+------------------------+

The completion and release pins lie within the height of the spine (140.40
to 190.08 um). ``clk`` and ``rst_n`` lie at the southwest corner. The
sequence and APB pins, with ``pclk`` and ``presetn``, lie at the mouth of
the channel between slices 5 and 6, and the scan pins over slices 5 and 6.
Pins are 24 nm wide on M4 and M5 and 32 nm wide on M6 and M7.

The supply pins of the LEF view are listed in the following table (R13).
Only the M9 straps are meant for connection. The shapes on the lower layers
are the ends of straps and rails at the block's west and east edges.

+-----------+---------+--------------+--------------------------------------------------+
| Net       | Layer   | Shapes       | Size and place                                   |
+===========+=========+==============+==================================================+
| VDD       | M9      | 72           | 2.0 um wide, from y = 0.531 to 329.949 um        |
+-----------+---------+--------------+--------------------------------------------------+
| VSS       | M9      | 71           | 2.0 um wide, from y = 0.531 to 329.949 um        |
+-----------+---------+--------------+--------------------------------------------------+
| VDD, VSS  | M8      | 106 and 104  | 0.04 x 2.0 um, on the west and east edges        |
+-----------+---------+--------------+--------------------------------------------------+
| VDD, VSS  | M6      | 27 and 28    | 0.032 x 0.288 um, on the west edge               |
+-----------+---------+--------------+--------------------------------------------------+
| VDD, VSS  | M1, M2  | 698 and 700  | 0.018 um squares, on the west and east edges     |
|           |         | on each      |                                                  |
+-----------+---------+--------------+--------------------------------------------------+

One obstruction covers the whole block on M1 to M9 and on the six
threshold-voltage layers. M1 to M7 carry the block's signals and M8 and M9
its power grid, so the chip routes no signal over the block. The obstruction
and every shape of the GDS lie inside the die (R13). The floorplan check
holds this at both levels.

4 Clocks
========

``clk`` enters at the southwest corner. The top's trunk runs up the west
margin to the spine and along it to four column taps, each feeding the north
and south slice of its column, and the top's own registers hang on the same
taps. ``pclk`` enters on the south edge and clocks only the APB slave. The
two clocks are asynchronous in functional mode.

The insertion and skew of ``clk`` at the registers of both levels are given
in the following table (R11). Arrivals carry the 5% early and late derates,
and skew is the spread of the midpoints between early and late arrival.
Slice registers count the slice's own tree behind its clock pin. The clock
report covers SS and FF, and the Liberty views give TT in the second table.
The specification allows 595 ps of insertion and 100 ps of skew.

+--------+-------------------+-------------------+-------------------+-------------------+
| Corner | Top registers     | Slice registers   | Both levels       | Skew, both levels |
+========+===================+===================+===================+===================+
| SS     | 372.2 to 475.5 ps | 358.8 to 443.9 ps | 358.8 to 475.5 ps | 69.5 ps           |
+--------+-------------------+-------------------+-------------------+-------------------+
| FF     | 244.8 to 313.9 ps | 250.5 to 309.0 ps | 244.8 to 313.9 ps | 34.8 ps           |
+--------+-------------------+-------------------+-------------------+-------------------+

``pclk`` reaches its registers at 105.7 to 134.9 ps with 9.1 ps of skew at
SS, and at 61.6 to 77.4 ps with 5.7 ps at FF (R11).

The external delays of the ``clk`` ports count from the mean clock arrival
at the block's port registers, not from the pin. The chip therefore
balances its clock tree to the block's insertion delay, so that its own
registers see the edge together with the block's port registers. The
constraints take the clock pin of register ``u_cmp_port1.main_q[0]`` as the
reference for every ``clk`` port and that of ``u_apb_regs.prdata_q[10]`` for
every ``pclk`` port. The reference arrivals, from early to late, and the
clock tree arcs of the Liberty views are given in the following table (R11).
The tree arcs are the views' minimum and maximum clock tree paths, given at
0 and 40 ps of slew at the ``clk`` pin.

+--------+-------------------+-----------------+-----------------+-------------------+------------+
| Corner | clk reference     | clk tree, min   | clk tree, max   | pclk reference    | Minimum    |
|        |                   |                 |                 |                   | clk period |
+========+===================+=================+=================+===================+============+
| SS     | 402.8 to 466.5 ps | 361.5, 369.8 ps | 442.4, 450.6 ps | 106.5 to 127.9 ps | 1,209.4 ps |
+--------+-------------------+-----------------+-----------------+-------------------+------------+
| TT     | 316.9 to 366.1 ps | 295.4, 302.1 ps | 345.5, 352.1 ps | 78.9 to 93.4 ps   | 825.6 ps   |
+--------+-------------------+-----------------+-----------------+-------------------+------------+
| FF     | 271.7 to 312.8 ps | 253.6, 259.0 ps | 295.1, 300.4 ps | 64.2 to 75.5 ps   | 645.2 ps   |
+--------+-------------------+-----------------+-----------------+-------------------+------------+

The minimum period is the one that the Liberty view states for ``clk``. At
SS it leaves 40.6 ps of the 1,250 ps period.

5 Resets
========

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active
low, can be asserted at any time and for any length, and are released inside
the block through a two-flop synchronizer in their own clock. The APB
slave's response is low from the fall of ``presetn``, and its registers take
the reset at the second ``pclk`` edge after the fall, all at that edge. Both
clocks must run while their reset is asserted. Only the wire delay of the
two ports is bounded, at one core period (1,250 ps, or 1,000 ps at 1 GHz),
and they have no hold check.

What a reset of one domain alone does is given in the following table,
after the Samsun-ORE Interface Specification, section 9.

+--------------+----------------------------------+--------------------------------+
| Item         | Core reset alone (``rst_n``)     | APB reset alone (``presetn``)  |
+==============+==================================+================================+
| Engine state | windows at head = tail = 0,      | kept, the engine runs on       |
|              | ready bits, staging, open        |                                |
|              | completions and release buffers  |                                |
|              | cleared, 256 pool entries and    |                                |
|              | credits free in each slice,      |                                |
|              | requests not yet granted dropped |                                |
+--------------+----------------------------------+--------------------------------+
| Registers    | ``FRAG_RESERVE`` 7, ``STATUS``   | kept                           |
|              | and both error counters 0        |                                |
+--------------+----------------------------------+--------------------------------+
| Core ports   | transfers can still take place   | run on                         |
|              | at the first four ``clk`` edges  |                                |
|              | after the fall, then every ready |                                |
|              | and valid output is low until    |                                |
|              | the reset ends                   |                                |
+--------------+----------------------------------+--------------------------------+
| After the    | no transfer at the first six     | no access may start while      |
| release      | ``clk`` edges at which ``rst_n`` | ``presetn`` is low or at the   |
|              | is sampled high, ready outputs   | first ``pclk`` edge at which   |
|              | high by the sixteenth edge       | it is sampled high             |
|              | unless something holds them      |                                |
+--------------+----------------------------------+--------------------------------+
| APB side     | runs on, and an access to a core | idle, an access not completed  |
|              | register that overlaps the reset | when ``presetn`` falls is      |
|              | ends with ``apb_pslverr`` and    | abandoned                      |
|              | read data 0                      | without response,              |
|              |                                  | ``apb_pready`` and             |
|              |                                  | ``apb_pslverr`` low            |
+--------------+----------------------------------+--------------------------------+

Where a reset changes close to a clock edge, each count can be one edge
later. A core reset in about the last two ``pclk`` cycles of an access may
go unseen by that access, which then ends without error while its write is
wiped. After scan shifting, both resets must be applied before functional
use.

6 Port Timing
=============

The port budgets of the two modes are given in the following table. The
external delays count from the reference arrivals of section 4, and the
minimum external delay of every port is 0. In ``shift`` mode every port has
4 ns of the 10 ns period. The time left inside the block is the period less
the external delay and the 35 ps setup uncertainty.

+-------------------+--------------------------+--------+-----------+-----------+-----------+
| Interface         | Ports                    | Clock  | External  | Inside    | External  |
|                   |                          |        | delay,    | the block | delay,    |
|                   |                          |        | func      |           | shift     |
+===================+==========================+========+===========+===========+===========+
| Completion        | ``cmpN_*``               | clk    | 560 ps    | 655 ps    | 4 ns      |
+-------------------+--------------------------+--------+-----------+-----------+-----------+
| Release           | ``relN_*``               | clk    | 500 ps    | 715 ps    | 4 ns      |
+-------------------+--------------------------+--------+-----------+-----------+-----------+
| Sequence request  | ``seq_req_*``            | clk    | 625 ps    | 590 ps    | 4 ns      |
+-------------------+--------------------------+--------+-----------+-----------+-----------+
| Sequence grant    | ``seq_gnt_*``            | clk    | 680 ps    | 535 ps    | 4 ns      |
+-------------------+--------------------------+--------+-----------+-----------+-----------+
| Scan              | ``scan_in``,             | clk    | 625 ps    | 590 ps    | 4 ns      |
|                   | ``scan_out[34:0]``,      |        |           |           |           |
|                   | ``scan_en``              |        |           |           |           |
+-------------------+--------------------------+--------+-----------+-----------+-----------+
| Scan chain 35     | ``scan_out[35]``         | pclk   | 4 ns      | 5,965 ps  | 4 ns      |
+-------------------+--------------------------+--------+-----------+-----------+-----------+
| APB               | ``apb_*``                | pclk   | 4 ns      | 5,965 ps  | 4 ns      |
+-------------------+--------------------------+--------+-----------+-----------+-----------+

The remaining settings are the same in both modes. Setup and hold
uncertainties are 35 and 10 ps, cells and nets are derated by 0.95 and 1.05,
every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF.

In ``func`` mode ``scan_en`` is held at 0. It also reaches the ``pclk``
registers, so it carries 4 ns against ``pclk`` beside its ``clk`` delay.
Paths between ``clk`` and ``pclk`` are bounded at one core period (1,250
ps, or 1,000 ps at 1 GHz) without clock latency and have no hold check,
because two-flop synchronizers take them.
In ``shift`` mode ``scan_en`` is held at 1, both clocks run at 10 ns in
phase, and paths from ``pclk`` to ``clk`` are not timed.

The slack of each interface against its budget is given in the following
table. It was measured on the block's netlist with the SPEF of each corner
and the ``func`` constraints (R11).

+--------------------------+--------+--------------+--------------+--------------+
| Interface                | Ports  | Setup slack, | Setup slack, | Hold slack,  |
|                          |        | SS           | TT           | FF           |
+==========================+========+==============+==============+==============+
| Completion inputs        | 480    | 192.2 ps     | 342.0 ps     | 12.3 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| ``cmpN_ready``           | 4      | 384.0 ps     | 483.1 ps     | 80.2 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| ``relN_ready``           | 4      | 110.5 ps     | 287.9 ps     | 35.9 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| Release outputs          | 420    | 240.9 ps     | 408.6 ps     | 67.2 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| Sequence request inputs  | 8      | 216.4 ps     | 327.3 ps     | 25.9 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| ``seq_req_ready``        | 1      | 255.1 ps     | 370.9 ps     | 123.4 ps     |
+--------------------------+--------+--------------+--------------+--------------+
| ``seq_gnt_ready``        | 1      | 97.1 ps      | 223.0 ps     | 24.4 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| Sequence grant outputs   | 7      | 229.1 ps     | 339.7 ps     | 95.5 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| APB inputs               | 47     | 5,426.8 ps   | 5,602.4 ps   | 24.8 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| APB outputs              | 34     | 5,593.8 ps   | 5,726.3 ps   | 67.0 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| ``scan_in``              | 36     | 91.8 ps      | 252.9 ps     | 19.1 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| ``scan_out[34:0]``       | 35     | 192.0 ps     | 309.3 ps     | 80.1 ps      |
+--------------------------+--------+--------------+--------------+--------------+
| ``scan_out[35]``         | 1      | 5,509.9 ps   | 5,645.3 ps   | 202.3 ps     |
+--------------------------+--------+--------------+--------------+--------------+
| ``rst_n``, ``presetn``,  | 2      | 672.9 ps     | 862.9 ps     | not checked  |
| 1,250 ps bound           |        |              |              |              |
+--------------------------+--------+--------------+--------------+--------------+

The SDC views state the external delays against the clock pins of the two
reference registers, so they read with the block's netlist but not with the
Liberty view, where those pins do not exist. With the Liberty view the
model's arcs already carry the block's clock insertion, and the chip times
the ports against its own registers. To check the budgets against the model
alone, each delay is moved to the block's clock pin by adding the reference
arrival of section 4 to an input delay and subtracting it from an output
delay. Done so, the Liberty views give the slacks of the table above within
8 ps on every clocked interface. On the 1,250 ps bound of ``rst_n`` and
``presetn`` they give 62 to 105 ps more slack than the netlist (R11).

7 Power
=======

7.1 Supply Bumps
----------------

VDD and VSS bumps with 16 um pads stand on a 50 um square lattice centred on
the die, with the nets alternating along every row and column, so that the
four nearest neighbours of a bump carry the other net. Their places are
given in the following table.

+----------+--------------------------------------------------------------------+
| Item     | Value                                                              |
+==========+====================================================================+
| Columns  | 9, at x = 26.8 + 50i um, i = 0 to 8                                |
+----------+--------------------------------------------------------------------+
| Rows     | 7, at y = 15.24 + 50j um, j = 0 to 6                               |
+----------+--------------------------------------------------------------------+
| Nets     | VDD where i + j is even (32 bumps), VSS where it is odd (31 bumps) |
+----------+--------------------------------------------------------------------+
| Pads     | 16 um, each at least 1 um inside the die edge                      |
+----------+--------------------------------------------------------------------+

The bumps and their pads are not part of the GDS and LEF views. The chip
places them over the M9 straps of section 7.2, where each pad covers two
straps of its own net wholly, their centres 1.56 and 4.69 um from the pad's
centre.

7.2 Grid
--------

The block's grid is given in the following table. Where M7 crosses M8 and
M8 crosses M9, the overlap is filled with vias at the kit's cut pitch.

+--------+-----------------+------------------------------+------------------------------+
| Level  | Layer           | Straps                       | Use                          |
+========+=================+==============================+==============================+
| Top    | M9, vertical    | 2.0 um, each net every 6.25  | power only, the block's      |
|        |                 | um, nets 3.125 um apart      | supply pins                  |
+--------+-----------------+------------------------------+------------------------------+
| Top    | M8, horizontal  | 2.0 um, each net every 6.25  | power only                   |
|        |                 | um, nets 3.125 um apart      |                              |
+--------+-----------------+------------------------------+------------------------------+
| Top    | M7              | 0.544 um every 3.6 um        | joins M8 to the slices' M6   |
|        |                 |                              | pins and to the top's rows   |
+--------+-----------------+------------------------------+------------------------------+
| Top    | M5, M6, M1, M2  | straps and rails             | the top's own rows           |
+--------+-----------------+------------------------------+------------------------------+
| Slice  | M6              | pairs of 0.288 um straps     | the slice's supply pins      |
|        |                 | every 10.632 um              |                              |
+--------+-----------------+------------------------------+------------------------------+
| Slice  | M5, M1, M2      | 0.12 um M5 straps every 5.4  | the slice's rows and SRAMs   |
|        |                 | um, rails                    |                              |
+--------+-----------------+------------------------------+------------------------------+

7.3 IR Drop
-----------

The specification allows 3% drop per rail at 1.25 times the virus power. The
limit is shared between the levels at the virus power as in the following
table, which also gives the measured drop. The drop is counted from the
bumps, so the chip's own drop up to the bumps comes on top.

+--------+--------------+--------------+------------------------------------------+
| Level  | Share at     | Share at     | Measured at virus power (R11)            |
|        | virus power  | 1.25 times   |                                          |
+========+==============+==============+==========================================+
| Slice  | 0.6%         | 0.75%        | VDD 0.42%, VSS 0.26%                     |
+--------+--------------+--------------+------------------------------------------+
| Top    | 1.8%         | 2.25%        | VDD 0.86%, VSS 0.72%                     |
+--------+--------------+--------------+------------------------------------------+
| Sum    | 2.4%         | 3.0%         | VDD 1.28%, VSS 0.98% (1.60% and 1.23% at |
|        |              |              | 1.25 times)                              |
+--------+--------------+--------------+------------------------------------------+

The top's drop was analysed with each slice drawing 31.2 mW, the slice's
power in its own run, and 263.1 mW for the block (R11). In that analysis
every SRAM draws its Liberty power under the virus plus 3.0 mW (section 8),
so the figures are pessimistic. The Samsun-ORE Ordered-Release Engine
specification estimates the virus power at 200 mW, 120 mW of it in the
SRAMs.

8 SRAMs
=======

The 40 SRAMs are the kit's ``fakeram_256x128``, five in each slice. The kit
ships no layout of them, so the GDS holds them as empty cells of that name,
placed inside each slice, and the chip's stream-out must supply their
layout. Their pins and blockages are those of the kit's LEF (16.72 x 84 um,
267 signal pins on M4).

The kit gives the SRAM's timing at the typical corner only. Every corner of
the slice's timing uses it with a 10% derate on the macro's delays and
checks, so the slow and fast Liberty views are estimates on paths through an
SRAM. The figures are given in the following table.

+------------------------------+------------------------+----------------------------+
| Parameter                    | Kit, typical           | As timed, derated          |
+==============================+========================+============================+
| Clock to output              | 218 ps                 | 240 ps                     |
+------------------------------+------------------------+----------------------------+
| Setup and hold               | 50 ps                  | 55 ps                      |
+------------------------------+------------------------+----------------------------+
| Power, accessed every cycle  | 3.0 mW (specification) | Liberty power plus 3.0 mW, |
|                              |                        | 5.3 mW (R09)               |
+------------------------------+------------------------+----------------------------+
| Power, idle                  | 0.2 mW (specification) |                            |
+------------------------------+------------------------+----------------------------+

The SRAM enables are held off while ``scan_en`` is 1, and the SRAMs are not
on the scan chains.

9 Test
======

Every flop but the seven of the reset synchronizers that clear at once is
a scan flop, the spare flops included (R18). The 36 chains are listed in
the following table.

+-----------+----------------------------+--------+----------------------------------+
| Chains    | Domain                     | Flops  | Ports                            |
+===========+============================+========+==================================+
| 0 to 31   | slice s holds chains 4s to | 1,371  | ``scan_in[4s+3:4s]``,            |
|           | 4s+3, ``clk``              |        | ``scan_out[4s+3:4s]``            |
+-----------+----------------------------+--------+----------------------------------+
| 32 to 34  | top, ``clk``               | 1,291  | ``scan_in[34:32]``,              |
|           |                            | at     | ``scan_out[34:32]``              |
|           |                            | most   |                                  |
+-----------+----------------------------+--------+----------------------------------+
| 35        | top, 1,221 ``clk`` flops,  | 1,291  | ``scan_in[35]``,                 |
|           | then 70 ``pclk`` flops     |        | ``scan_out[35]``                 |
+-----------+----------------------------+--------+----------------------------------+

A shift holds ``scan_en`` at 1 and pulses ``clk`` and ``pclk`` in phase from
the tester's one shift clock, at 10 ns. The longest chain sets the shift at
1,371 cycles. Clock gates take ``scan_en`` on their test enable. Chain 35
passes from its ``clk`` flops to its ``pclk`` flops through a lockup latch
(``DLLx1``) on ``clk``, which is open while ``clk`` is low, so its output
stays on ``pclk``.

A capture cycle (``scan_en`` at 0) pulses ``clk`` or ``pclk``, never both.
The ``pclk`` registers are clocked about 300 ps before the ``clk`` registers
at SS and about 210 ps before them at FF (section 4, R11), so a crossing
between the clocks captured in one cycle misses hold. Sign-off has no
capture mode, and this rule stands for the test program alone.

10 Consumer Rules
=================

The queue scheduler and the consumers must keep the rules of the Samsun-ORE
Interface Specification, section 12. Two of them matter most at chip level:

- A number granted before a core reset is never returned after it, because
  a stale number that has been granted again cannot be told apart.
- The beats of one completion arrive on one completion port, one after
  another, without another completion's beats between them.

11 Reading of the Views
=======================

Each view of the block was read once as a chip team would read it, with
OpenROAD's timer and KLayout, on the R11 views. What was read and what was
not is given in the following table.

+------------+------------------------+--------------------------------+------------------+
| View       | Read                   | Result (R11)                   | Not read         |
+============+========================+================================+==================+
| LEF        | with the kit's         | 1,083 signal pins and the VDD  | antenna data, of |
|            | technology, cell and   | and VSS pins, as in section 3, | which there is   |
|            | SRAM LEF, linked to    | named as in the Liberty view   | none             |
|            | the Liberty view       |                                |                  |
|            | through a one-instance |                                |                  |
|            | wrapper                |                                |                  |
+------------+------------------------+--------------------------------+------------------+
| Liberty    | each corner with the   | port slacks of the clocked     | power data, of   |
|            | wrapper, the kit's     | interfaces within 8 ps of the  | which there is   |
|            | cell libraries and the | netlist's, the reset bound 62  | none             |
|            | ``func`` constraints   | to 105 ps looser, only         |                  |
|            | moved to the clock     | ``rst_n`` and ``presetn``      |                  |
|            | pins (section 6)       | unconstrained, tree arcs and   |                  |
|            |                        | minimum periods of section 4   |                  |
+------------+------------------------+--------------------------------+------------------+
| SDC,       | with the wrapper and   | reading stops at its first     |                  |
| ``func``   | the Liberty view as    | port delay, since all 2,160    |                  |
|            | handed off             | port delays refer to the       |                  |
|            |                        | reference registers' clock     |                  |
|            |                        | pins, and 1,051 endpoints stay |                  |
|            |                        | unconstrained                  |                  |
+------------+------------------------+--------------------------------+------------------+
| SDC,       | with the netlist, the  | reads without error, no        |                  |
| ``func``   | slice's Liberty view   | unconstrained endpoint, worst  |                  |
|            | and the SPEF at SS, TT | setup slack +40.7 ps at SS,    |                  |
|            | and FF                 | worst hold slack +12.3 ps at   |                  |
|            |                        | FF                             |                  |
+------------+------------------------+--------------------------------+------------------+
| SDC,       | with the netlist and   | reads without error, but the   | shift timing,    |
| ``shift``  | the SPEF at SS and FF  | timer disables the rising arc  | which rests on   |
|            |                        | of the kit's clock gate while  | the layout       |
|            |                        | its test enable is held at 1,  | flow's timer and |
|            |                        | so the registers behind the    | sign-off         |
|            |                        | gates, the reference register  |                  |
|            |                        | among them, and every port     |                  |
|            |                        | stay untimed (6,643            |                  |
|            |                        | unconstrained endpoints)       |                  |
+------------+------------------------+--------------------------------+------------------+
| Netlist    | linked with the kit's  | 8 slices and 24,223 cells      | the slice's      |
|            | cell libraries and the |                                | netlist          |
|            | slice's Liberty view   |                                |                  |
+------------+------------------------+--------------------------------+------------------+
| SPEF       | at each corner with    | read without warning, same     | the slice's SPEF |
|            | the netlist, and the   | parasitics at every corner     | in a timer       |
|            | three files compared   |                                |                  |
+------------+------------------------+--------------------------------+------------------+
| GDS        | in KLayout             | top cell ``ore_top`` of        | DRC and LVS of   |
|            |                        | 453.600 x 330.526 um,          | the views        |
|            |                        | ``ore_slice`` placed 8 times,  |                  |
|            |                        | ``fakeram_256x128`` placed 40  |                  |
|            |                        | times as empty cells, M1 to M9 |                  |
|            |                        | and V0 to V8 present, no bump  |                  |
|            |                        | or pad layer                   |                  |
+------------+------------------------+--------------------------------+------------------+
| Slice LEF  | as above               | 107.568 x 140.4 um, 276 signal |                  |
| and GDS    |                        | pins on M5 on the south edge,  |                  |
|            |                        | VDD and VSS on M6,             |                  |
|            |                        | obstructions on M1 to M6,      |                  |
|            |                        | SRAMs as 5 empty cells         |                  |
+------------+------------------------+--------------------------------+------------------+

The slice's 276 pins, its obstructions and every shape of its GDS lie
inside its outline (R13). The slice's SDC
views use the same reference-pin form as the top's (550 port delays) and
were not read in a timer.

12 Spare Cells and Fill
=======================

Both levels carry spare cells for changes in metal alone. They are not in
the RTL or the synthesized netlists. Each group holds 23 cells, listed in
the following table, and every instance is named ``spare_NN_TYPE_K`` (for
example ``spare_07_nand2_1``), with NN the group.

+--------------------------------------------+---------------------------------------------+
| Cells of a group                           | Connection as delivered                     |
+============================================+=============================================+
| 2 ``SDFHx1`` (LVT)                         | ``D`` on a tie-low net, ``SE`` on           |
|                                            | ``scan_en``, ``CLK`` on the region's clock, |
|                                            | ``SI`` and ``QN`` in a scan chain           |
+--------------------------------------------+---------------------------------------------+
| 4 ``INVx1``, 3 ``NAND2x1``, 3 ``NOR2x1``,  | every input on one of the group's two       |
| 2 ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,   | tie-low nets (``spare_NN_tie_lo_0`` and     |
| ``OAI22x1``, ``XOR2x1``, ``AO22x1``,       | ``_1``), output open                        |
| ``BUFx2``, ``TIEHIx1``                     |                                             |
+--------------------------------------------+---------------------------------------------+
| 2 ``TIELOx1``                              | drive the tie-low nets                      |
+--------------------------------------------+---------------------------------------------+

The gates, tie cells and tie nets are marked dont_touch in the database, and
every spare cell is fixed in place. The groups of each level are listed in
the following table (R13, the slice's channel groups R16).

+-------+-------------------------------------------------+--------+---------------+
| Level | Places                                          | Groups | Flops         |
+=======+=================================================+========+===============+
| Slice | logic band, 3 x 2 lattice                       | 6      | 12 ``clk``    |
+-------+-------------------------------------------------+--------+---------------+
| Slice | SRAM channels, two a channel                    | 6      | none          |
+-------+-------------------------------------------------+--------+---------------+
| Top   | spine, 11 x 2 lattice                           | 22     | 44 ``clk``    |
+-------+-------------------------------------------------+--------+---------------+
| Top   | channel below the spine, beside both register   | 13     | 12 ``clk``,   |
|       | blocks, ``clk`` and ``pclk`` groups in turn,    |        | 14 ``pclk``   |
|       | and the channel's south end                     |        |               |
+-------+-------------------------------------------------+--------+---------------+

Six groups beside each register block carry one 8-bit register with set and
clear terms, its decode and its read-mux bits. Every cell of the slice's
logic band and SRAM channels and of the top's spine and channel has a group
within 25 um (R16). The channel groups have no flops, since the slice's
chains are full, so a register in a channel takes its flops from a band
group up to about 98 um away. A spare
flop must keep its clock: a ``clk`` spare clocked from ``pclk`` would sit in
a ``clk`` part of a chain with no lockup latch and fail the shift. No spare
has an asynchronous reset, so the synchronizer flops that have one cannot
be changed with spares.

The ECO of release 1.2 (``PARITY_SLICES``) took 82 of the top's spare
cells, in groups 22 to 29, 31 and 34 beside the register blocks, among them
13 of the channel's 26 flops (R14). No slice spare was used. Release 1.2 is
built from commit 65a5aea, and its views, make targets and spares used are
given in the Samsun-ORE Release Notes, section 4.

Fill puts the kit's decap cells (``DECAPx1`` to ``DECAPx10``) in every gap
of four sites and more and fillers in the rest. A metal-only change must
keep the fill as it is. The kit gives no Liberty view of the decap cells, so
their leakage is in no power figure of the block.

13 Known Limitations
====================

The known limitations of the block and its checks are listed in the
following table, each with its figure and run.

+------------------------------+----------------------------------------+----------+
| Limitation                   | Figure                                 | Run      |
+==============================+========================================+==========+
| Mutants of the top's         | 2 of 30 survive (control mutants 20 of | R13      |
| sign-off draw that no port   | 20): the APB record of a core reset    |          |
| can show                     | held clear, and a bank read bit of an  |          |
|                              | unpicked queue in slice 1              |          |
+------------------------------+----------------------------------------+----------+
| Slice mutant that no port    | the entry is always written before it  | R12      |
| can show, the clock gate of  | is read                                |          |
| bank 3's staging entry 2     |                                        |          |
| with its reset input held at |                                        |          |
| 0                            |                                        |          |
+------------------------------+----------------------------------------+----------+
| Slice mutant that the bench  | the completion port's head pointer bit | R17      |
| catches at 1.25 ns and not   | 44 held at 0 in the front head's       |          |
| at 1.0 ns                    | multiplexer (28 of 30 at 1 GHz, 29 of  |          |
|                              | 30 at 800 MHz); the bench is locked    |          |
|                              | for the grade, so no test was added    |          |
+------------------------------+----------------------------------------+----------+
| ASAP7 has no LVS deck        | sign-off traced the metal and vias of  | R12      |
|                              | the GDS to the cells' pins, with the   |          |
|                              | SRAMs as black boxes with their LEF    |          |
|                              | pins                                   |          |
+------------------------------+----------------------------------------+----------+
| DRC on sampled windows       | 36 of the slice's 165 windows and 313  | R12      |
|                              | of the top's 1,564                     |          |
+------------------------------+----------------------------------------+----------+
| SRAM timing typical only     | kit timing derated by 10% at every     |          |
|                              | corner                                 |          |
+------------------------------+----------------------------------------+----------+
| SRAM power booked high       | Liberty power plus 3.0 mW, 5.3 mW a    | R09, R11 |
|                              | macro against 3.0 mW, and plus 3.75 mW |          |
|                              | at 1 GHz                               |          |
+------------------------------+----------------------------------------+----------+
| Virus below every bank every | bank duty 0.182, 7.3 of 40 macros a    | bench    |
| cycle                        | cycle, while the drop books all 40     |          |
+------------------------------+----------------------------------------+----------+
| Capture rule not checked     | sign-off has no capture mode (section  |          |
|                              | 9)                                     |          |
+------------------------------+----------------------------------------+----------+
| SDC views need the netlist   | 2,160 port delays refer to register    | R11      |
|                              | pins inside the block (section 6)      |          |
+------------------------------+----------------------------------------+----------+
| No spare flops in the SRAM   | a channel register takes flops from a  | R16      |
| channels                     | band group up to about 98 um away      |          |
+------------------------------+----------------------------------------+----------+
| Top's worst path at 1 GHz    | ``seq_req_valid`` to the router's      | R18      |
|                              | input skid +16.8 ps, through a port    |          |
|                              | buffer that hold repair made a delay   |          |
|                              | cell (125.6 ps); +33.6 ps in R17       |          |
+------------------------------+----------------------------------------+----------+
| First access after a core    | applied by about the 39th ``clk`` edge | DR-97    |
| reset against an APB reset   | after the release, about 1.25 ns       |          |
| that clears its held data    | before the earliest ``pclk`` edge that |          |
|                              | can clear it at 800 MHz, counted from  |          |
|                              | the RTL and not measured               |          |
+------------------------------+----------------------------------------+----------+
| Decap leakage not counted    | the kit has no Liberty view of the     | R13      |
|                              | decap cells                            |          |
+------------------------------+----------------------------------------+----------+
| ECO routes whole nets        | the release 1.2 ECO changed M2 to M7   | R14      |
|                              | and V1 to V6, since tapped nets on M6  |          |
|                              | and M7 were rerouted whole             |          |
+------------------------------+----------------------------------------+----------+
| No antenna rule in the kit   | no antenna ratio of any wire is        | R14      |
|                              | judged, the ECO's new wires included   |          |
+------------------------------+----------------------------------------+----------+
