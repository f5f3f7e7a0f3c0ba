==========================================
R18: Release 2.1, APB Reset at a pclk Edge
==========================================

1 Run
=====

R18 is the release run of release 2.1, which moves the APB slave's reset to
a ``pclk`` edge. Before it, the APB reset synchronizer cleared its flops as
soon as ``presetn`` fell, and its output reached the synchronous reset of
every register of the APB slave and its clock gate's enable. A fall of
``presetn`` within the reset net's spread before the edge that samples a
setup phase could let the request register take the access while the held
index or data took the reset, and the core side applied the write within
three ``clk`` cycles. Now the synchronizer's second flop takes the
assertion at a ``pclk`` edge (``CLOCKED_ASSERT``), so the slave's registers
take the reset at the edge after, all at once. A second synchronizer of
``presetn``, asserted at once, masks ``apb_pready`` and ``apb_pslverr`` from
the fall, as the locked bench wants, and feeds no register.

Both levels were rebuilt from the RTL on clean clones under ``/work``,
beside the locked copies, with empty build folders, on one host of 15
cores: eight threads for the layout, ``-j 7`` for each of the two sign-off
runs of a level in ``make signoff``, and ``-j 4`` (slices, one after the
other) and ``-j 5`` (tops, side by side) for the ``--release`` runs. It
took two tries, given in the following table.

+------+------------+------------------------------------------------+--------------------------------------------+
| Try  | Commit     | Result                                         | Cause and fix                              |
+======+============+================================================+============================================+
| 1    | 2a2620a    | make signoff SIGNOFF_ARGS=--record, stopped    | With every register of the slave on the    |
|      |            | during the tops' runs: ore_slice and           | clocked reset, the response stood until    |
|      |            | ore_slice_1ghz SIGNOFF PASS (28 checks each),  | the second edge after the fall, and the    |
|      |            | gatesim of ore_top and ore_top_1ghz 0 of 24    | gate-level runs from random start states   |
|      |            | ("apb_pready 1 apb_pslverr 1 in APB reset or   | began with it high. Fix a48f635: the       |
|      |            | just after it" at cycle 15, seeds 2 and 3)     | response is masked from the fall by a      |
|      |            |                                                | second synchronizer. An early reset taken  |
|      |            |                                                | from the first stage of the clocked        |
|      |            |                                                | synchronizer was tried first on the main   |
|      |            |                                                | build and failed the crossing check, which |
|      |            |                                                | allows that stage one load.                |
+------+------------+------------------------------------------------+--------------------------------------------+
| 2    | 4f21a71    | make signoff SIGNOFF_ARGS=--record on a new    | None.                                      |
|      |            | clone and empty build, 64 min, exit 0: all     |                                            |
|      |            | four configurations SIGNOFF PASS, every own    |                                            |
|      |            | check PASS and every bad input refused.        |                                            |
|      |            | signoff run --release of the four followed.    |                                            |
+------+------------+------------------------------------------------+--------------------------------------------+

The layouts of try 2 equal those of the main build at a48f635 byte for
byte (DEF and netlist of both levels). The slice built from release 2.0's
commit e557f21 on the same host equals R18's slice by SHA-256 in its DEF,
netlist and GDS, and its recorded figures equal R17's in every item. Try 2 is
the release. Its ``make signoff SIGNOFF_ARGS=--record`` wrote
``runs/signoff.csv``, which is committed from it.

2 Verdicts
==========

The verdicts of the sign-off command in try 2 are given in the following
table.

+------------------+--------------------------------------+------------+--------------------------------+
| Configuration    | Run                                  | Checks     | Not applicable                 |
+==================+======================================+============+================================+
| ore_slice        | whole, --record (make signoff)       | 28         | frozen, antenna, rebuilt,      |
|                  |                                      |            | levels, faults, record         |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_slice_1ghz   | whole, --record (make signoff)       | 28         | frozen, antenna, rebuilt,      |
|                  |                                      |            | levels, faults, record         |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top          | whole, --record (make signoff)       | 29         | frozen, antenna, rebuilt,      |
|                  |                                      |            | faults, record                 |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top_1ghz     | whole, --record (make signoff)       | 29         | frozen, antenna, rebuilt,      |
|                  |                                      |            | faults, record                 |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_slice        | --release                            | 29         | frozen, antenna, rebuilt,      |
|                  |                                      |            | levels, faults                 |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_slice_1ghz   | --release                            | 29         | frozen, antenna, rebuilt,      |
|                  |                                      |            | levels, faults                 |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top          | --release                            | 30         | frozen, antenna, rebuilt,      |
|                  |                                      |            | faults                         |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top_1ghz     | --release                            | 30         | frozen, antenna, rebuilt,      |
|                  |                                      |            | faults                         |
+------------------+--------------------------------------+------------+--------------------------------+

The lock check compared the limits, the testbench and the model with the
locked copies and passed in every run. Each top's levels check read its
slice's whole run of the same grade on the same GDS. The slices'
``--release`` runs wrote to folders of their own. The last lines of the
``--release`` runs read:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1289 s                   (ore_slice, --release)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ore_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1050 s                   (ore_slice_1ghz, --release)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ore_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2896 s                   (ore_top, --release)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ore_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 2866 s                   (ore_top_1ghz, --release)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ore_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Layout
========

The slice was rebuilt from unchanged inputs and is release 2.0's layout.
The top's stages are given in the following table, in ps at SS for setup
and at FF for hold, from the flow's own timing at 1 GHz.

+--------+---------------+---------+----------------+------------+-----------+
| Level  | Stage         | Setup   | Hold SS / FF   | Overflow   | Area um2  |
+========+===============+=========+================+============+===========+
| top    | placed        | -129.1  | -7.1 (ideal)   |            | 3,420     |
+--------+---------------+---------+----------------+------------+-----------+
| top    | clock tree    | -54.2   | +31.8 / +10.0  |            |           |
+--------+---------------+---------+----------------+------------+-----------+
| top    | global route  | met     | +31.1 / +10.0  | 3 edges    |           |
+--------+---------------+---------+----------------+------------+-----------+
| top    | routed        | met     | +18.0 / +0.9   |            |           |
+--------+---------------+---------+----------------+------------+-----------+
| top    | ECO, final    | met     | +45.7 / +17.0  |            | 3,851     |
+--------+---------------+---------+----------------+------------+-----------+

As in R17, the placed figure misses on the scan ports, whose budgets count
from the clock arrival that only the tree sets. The top synthesizes to
17,186 cells (17,080 in R17) and places 27,501 with taps and fill
(27,856). The APB slave gains one synchronizer of two flops and two output
gates, and the clocked synchronizer's second flop became a scan flop, so
the top has 5,164 scan flops (70 on ``pclk``) and seven flops that clear
at once.

4 Own Checks
============

Every own check passed on the final layouts of try 2 and refused its bad
input (16 bad inputs, three of them of the new APB reset check):

.. code-block:: text

   check-scan               PASS  slice 4 chains of 1371 to 1371 flops; top 36 chains of 1291 to 1371 flops; 72 of 72 clock gates open on scan_en
   check-reset-x            PASS  12 control outputs unknown before reset and known from its last 8 cycles on, rtl and slice netlist (final.v)
   check-apb-reset          PASS  192 changes of the APB slave's reset, all at pclk edges, each rise at the first edge after presetn falls and
                                  each fall at the second after it rises, over 96 falls (32 before a setup edge, 32 after a release) and 176 accesses
   check-flat-timing-800mhz PASS  worst setup 154.4 ps (SS func), worst hold 8.8 ps (FF func), flat over 8 slices, clk 1250 ps in func
   check-flat-timing-1ghz   PASS  worst setup 29.4 ps (SS func), worst hold 8.8 ps (FF func), flat over 8 slices, clk 1000 ps in func
   check-clock              PASS  insertion/skew at SS slice 199/37 ps, top 487/50 ps, flat 486/80 ps (at most 595/100 ps)
   check-slvt               PASS  SLVT slice 2.5% of 25537 cells (final.v), top 3.6% of 27501 cells (final.v) (at most 35%)
   check-utilization        PASS  slice 53.7% (final.def), top widest channel 11.66 um (final.def) (slice 54% +- 1, channels at most 12 um)
   check-ir-sum-800mhz      PASS  VDD 1.43%, VSS 1.22% at 1.25 times 800mhz virus power, slice plus top (at most 3.0%)
   check-ir-sum-1ghz        PASS  VDD 1.76%, VSS 1.51% at 1.25 times 1ghz virus power, slice plus top (at most 3.0%)
   check-virus-power-800mhz PASS  standard cells: virus 51.1 mW, sustained 46.7 mW (1.09 times); with SRAMs 76.7 against 71.3 mW, clk 1.25 ns
   check-virus-power-1ghz   PASS  standard cells: virus 62.8 mW, sustained 56.9 mW (1.10 times); with SRAMs 92.4 against 84.8 mW, clk 1 ns

The APB reset check's bad inputs are the synchronizer as it was (192
misses), one ANDed with a registered copy of itself (64 misses, each after
a release) and one clocked flop (stopped after 2 falls, releasing at the
first edge). The outline checks found 0 shapes past the die in both
streams and both LEFs.

5 Worst Paths
=============

The worst setup paths at SS in ``func`` are given in the following table,
from the sign-off's timing reports for the top and from the own check for
the flat timing. The slice's are those of R17.

+----------------+--------------+------------------------+------------------------------+------------------------+
| Level, grade   | Slack        | Start                  | End                          | What limits it         |
+================+==============+========================+==============================+========================+
| Top, 800 MHz   | +141.8 to    | seq_req_valid (port,   | u_seq_route.input_skid_queue | the router's input     |
|                | +144.9 ps    | 625 ps budget)         | _q[6], [4], [3], [2]         | skid                   |
+----------------+--------------+------------------------+------------------------------+------------------------+
| Top, 1 GHz     | +16.8 to     | seq_req_valid (port,   | u_seq_route.input_skid_queue | the router's input     |
|                | +20.1 ps     | 500 ps budget)         | _q[6], [4], [3], [2], [5]    | skid                   |
+----------------+--------------+------------------------+------------------------------+------------------------+
| Flat, 800 MHz  | +154.4 to    | u_slice0, 2, 3         | scan_out[0], [8], [12]       | the slices' scan       |
|                | +162.1 ps    | ready[844]             |                              | outputs                |
+----------------+--------------+------------------------+------------------------------+------------------------+
| Flat, 1 GHz    | +29.4 to     | u_slice0, 2 ready[844] | scan_out[0], [8];            | the slices' scan       |
|                | +36.1 ps     | u_rel_arb.select_q[9]  | u_rel_arb.drain_q[7]         | outputs, the arbiter's |
|                |              |                        |                              | drain                  |
+----------------+--------------+------------------------+------------------------------+------------------------+

The 1 GHz top path runs from ``seq_req_valid`` through its port buffer,
which hold repair made a delay cell, to the router's input skid:

.. code-block:: text

   seq_req_valid (in)                     0.9950
   rebuffer293/Y (HB1xp67_ASAP7_75t_R)    1.1206     port buffer, 125.6 ps
   _25774_/Y (AND3x1_ASAP7_75t_L)         1.1989
   _25775_/Y (INVx1_ASAP7_75t_SL)         1.2290
   _25782_/Y (AO32x1_ASAP7_75t_R)         1.2807
   hold10823/Y (HB1xp67_ASAP7_75t_R)      1.3145
   u_seq_route.input_skid_queue_q[6]/D    1.3145     required 1.3314, slack +16.8 ps

R17 had +33.6 ps on this path. The new layout placed the port buffer and
the skid differently, and the path lost 16.8 ps. It is met, and it was not
changed in this run.

6 Before and After
==================

The release is set against release 2.0 (R17) in the following table.

+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Figure                           | R17, 800 MHz         | R18, 800 MHz         | R17, 1 GHz           | R18, 1 GHz           |
+==================================+======================+======================+======================+======================+
| Slice setup SS, hold FF (sign-   | +192.7, +8.5 ps      | same                 | +65.4, +8.5 ps       | same                 |
| off)                             |                      |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Top setup SS, hold FF (sign-off) | +142.1, +16.9 ps     | +141.8, +16.5 ps     | +28.1, +16.9 ps      | +16.8, +16.5 ps      |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Top setup TT and FF (sign-off)   | +250.7, +308.0 ps    | +282.7, +333.8 ps    | +136.7, +194.0 ps    | +161.8, +219.8 ps    |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Flat setup SS, hold FF (own)     | +157.8, +8.8 ps      | +154.4, +8.8 ps      | +43.8, +8.8 ps       | +29.4, +8.8 ps       |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Insertion and skew at SS, top    | 475/65, 474/72 ps    | 487/50, 486/80 ps    | same                 | same                 |
| and flat (own)                   |                      |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Top IR, VDD and VSS (sign-off)   | 0.68%, 0.73%         | 0.70%, 0.73%         | 0.83%, 0.91%         | 0.85%, 0.91%         |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| IR sum at 1.25 times the virus   | 1.41%, 1.22%         | 1.43%, 1.22%         | 1.74%, 1.51%         | 1.76%, 1.51%         |
| (own)                            |                      |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Top virus power (sign-off)       | 263.2 mW             | 262.5 mW             | 326.4 mW             | 325.6 mW             |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Virus and sustained standard-    | 51.7, 47.1 mW        | 51.1, 46.7 mW        | 63.6, 57.4 mW        | 62.8, 56.9 mW        |
| cell power (own)                 |                      |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Top SLVT share (own)             | 4.1%                 | 3.6%                 | same                 | same                 |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Top cells after synthesis, cell  | 17,080, 3,919 um2    | 17,186, 3,851 um2    | same                 | same                 |
| area placed                      |                      |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Top scan chains (own)            | 1,290 to 1,291       | 1,291                | same                 | same                 |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Mutants caught, slice and top    | 29 of 30, 28 of 30   | same                 | 28 of 30, 28 of 30   | same                 |
| (sign-off)                       |                      |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+

The top's two surviving mutants are those of R17: the APB record of a core
reset held clear (``ore_apb_regs``, ``~pready_q`` in ``reset_hit_q``), and
a bank read bit of an unpicked queue in slice 1.

7 Not Checked
=============

- The DRC deck ran on the windows that the sign-off command draws, 36 of
  the slice's 165 and 313 of the top's 1,564. ASAP7 has no LVS deck and
  no antenna rules.
- The APB reset check runs on the RTL, since the reset net's spread can't
  be seen in a zero-delay run at the ports, and it watches the reset at the
  slave's port. The response mask takes a reset that rises between edges.
  It gates two outputs and no register, and no check covers that rule
  beyond the locked bench's monitor.
- One flop resolves the clocked assertion of the APB reset, with close to
  a ``pclk`` period to settle. No figure of its failure rate was computed.
- The first access after a core reset leaves about 1.25 ns at 800 MHz
  between its application and the earliest ``pclk`` edge at which an APB
  reset could clear its held data (design review, DR-97). That margin is a
  count from the RTL, and no run measured it.
- The views were not read again as a whole in the integrator's tools.
