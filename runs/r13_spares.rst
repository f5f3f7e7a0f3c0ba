=============================================
R13: Spare Cells, Decap Fill and the Outline
=============================================

1 Run
=====

R13 is the release run of release 1.1. It rebuilt both levels from the RTL
with the spare cell groups, the decap fill and every shape inside its
outline (plan, section 8.4), on a clean clone with an empty build folder,
on one host of 15 cores with eight threads for the flow and ``-j 8`` for
the sign-off command. It took three tries, and each of the first two was
stopped at the first failing sign-off item.

+-----+----------+-----------------------------------------------+------------------------------------------+
| Try | Commit   | Result                                        | Cause and fix                            |
+=====+==========+===============================================+==========================================+
| 1   | e18c8fb  | slice SIGNOFF PASS (28 checks, figures        | The reset synchronizers were placed      |
|     |          | recorded); top: electrical failed (``rst_n``  | beside the ``rst_n`` pin, so no repair   |
|     |          | meets logic with no buffer)                   | buffered its short net, and              |
|     |          |                                               | ``buffer_ports`` leaves out the          |
|     |          |                                               | asynchronous resets. Fix 9d5907c: the    |
|     |          |                                               | reset ports get a buffer of their own.   |
+-----+----------+-----------------------------------------------+------------------------------------------+
| 2   | 9d5907c  | top: electrical failed again on ``rst_n``     | The setup repair after the tree removed  |
|     |          |                                               | the new buffer from a path with slack.   |
|     |          |                                               | Fix d3d5016: the buffer is dont_touch.   |
+-----+----------+-----------------------------------------------+------------------------------------------+
| 3   | d3d5016  | top rebuilt; figures recorded by a run of the | Own checks on 174cffb, whose later       |
|     |          | checks that give them, then ``--release``:    | changes mend only the flat timing check  |
|     |          | SIGNOFF PASS (30 checks)                      | (it counted the unused outputs of adders |
|     |          |                                               | and spare gates as unextracted drivers). |
+-----+----------+-----------------------------------------------+------------------------------------------+

The slice's layout did not change after try 1: its final DEF and GDS are
those of that try, and its whole run with ``--record`` and its
``--release`` run (SIGNOFF PASS, 29 checks, record 17 of 17) stand on
them. At the top, the ``--release`` run is the whole sign-off run: it ran
every check, with the release bars, against figures recorded just before
by a run of the checks that give them (bench, size, placement, routing,
power, slack, constrained, exceptions, sdc, goals, levels; 11 passed).

2 Verdicts
==========

The verdicts of the two levels are given in the following table.

+---------------+---------------------------+--------+-----------------------------------------+
| Level         | Run                       | Passed | Not applicable                          |
+===============+===========================+========+=========================================+
| ``ore_slice`` | whole, ``--record``       | 28     | frozen, antenna, rebuilt, levels,       |
|               |                           |        | faults, record (renewed)                |
+---------------+---------------------------+--------+-----------------------------------------+
| ``ore_slice`` | ``--release``             | 29     | frozen, antenna, rebuilt, levels,       |
|               |                           |        | faults                                  |
+---------------+---------------------------+--------+-----------------------------------------+
| ``ore_top``   | ``--release``             | 30     | frozen, antenna, rebuilt, faults        |
+---------------+---------------------------+--------+-----------------------------------------+

The lock check compared the limits with the locked copies and passed at
both levels. The top's levels check found the slice's ``--release`` run
PASS on the same GDS and RTL, and each slice was booked at the 31.18 mW of
that run. The top's ``--release`` run took 54 minutes, of which the DRC
deck on 313 windows took the most. The slice's took 27 minutes.

The last lines of the three runs read:

.. code-block:: text

   SIGNOFF PASS ore_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       17 of 17 items passed, 0 s                    (slice, --release)
   SIGNOFF PASS ore_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3242 s                   (top, --release)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ore_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of the sign-off command are set against R12 in the
following table.

+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| Figure                           | ore_slice R12          | ore_slice R13          | ore_top R12            | ore_top R13            |
+==================================+========================+========================+========================+========================+
| Setup slack, SS, func            | +125.5 ps              | +124.5 ps              | +57.1 ps               | +89.4 ps               |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| Hold slack, FF (SS)              | +8.7 ps (+25.0 ps)     | +9.2 ps (+29.1 ps)     | +8.6 ps (+48.7 ps)     | +15.6 ps (+43.1 ps)    |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| Clock latency and skew, SS       | 170 ps, 23 ps          | 171 ps, 21 ps          | 428 ps, 48 ps          | 439 ps, 36 ps          |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| Power at the virus, TT           | 31.15 mW               | 31.18 mW               | 262.7 mW               | 263.0 mW               |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| IR drop at the virus power, VDD  | 0.42%                  | 0.43%                  | 0.84%                  | 0.71%                  |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| IR drop at the virus power, VSS  | 0.26%                  | 0.27%                  | 0.72%                  | 0.73%                  |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| Mutants caught, all and control  | 29 of 30, 20 of 20     | 29 of 30, 20 of 20     | 28 of 30, 20 of 20     | 28 of 30, 20 of 20     |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| Lines and branches covered       | 100%, 100%             | 100%, 100%             | 100%, 100%             | 100%, 100%             |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| Wire length                      | 287,953 um             | 296,548 um             | 491,022 um             | 500,236 um             |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| DRC windows run, markers judged  | 36 of 165, 0           | 36 of 165, 0           | 313 of 1,564, 0        | 313 of 1,564, 0        |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+
| Throughput, latency              | 4.000, 4.000, 11       | 4.000, 4.000, 11       | 4.000, 4.000, 11       | 4.000, 4.000, 11       |
|                                  | cycles                 | cycles                 | cycles                 | cycles                 |
+----------------------------------+------------------------+------------------------+------------------------+------------------------+

3 Cells, Spares and Fill
========================

The spare cells are counted apart from the function's cells in the
following table. The synthesized netlists hold no spare.

+------------------------------------------+------------------+------------------+------------------+------------------+
| Cells                                    | ore_slice R12    | ore_slice R13    | ore_top R12      | ore_top R13      |
+==========================================+==================+==================+==================+==================+
| After synthesis (function)               | 19,521           | 19,521           | 17,043           | 17,212           |
+------------------------------------------+------------------+------------------+------------------+------------------+
| Placed, routed (sign-off, function and   | 25,941           | 25,732           | 25,405           | 27,262           |
| repairs)                                 |                  |                  |                  |                  |
+------------------------------------------+------------------+------------------+------------------+------------------+
| of which spare cells                     | 0                | 138 (6 groups)   | 0                | 805 (35 groups)  |
+------------------------------------------+------------------+------------------+------------------+------------------+
| Spare area                               | 0                | 15.5 um2         | 0                | 90.3 um2         |
+------------------------------------------+------------------+------------------+------------------+------------------+
| Spare flops (scanned)                    | 0                | 12 clk           | 0                | 56 clk, 14 pclk  |
+------------------------------------------+------------------+------------------+------------------+------------------+

The top's synthesis grew from 17,043 to 17,212 cells, since it maps the top
against the new slice's timing views. The routed counts come from the
sign-off's placement check and include buffers, hold cells and spares, and
leave out taps and fill.

Every spare cell is ``FIXED`` in the final DEF, and each group holds the 23
cells of its mix. The spares take 0.21 points of the slice's utilization
(15.6 um2 over 7,503 um2 of free core) and 90.3 um2 at the top.

The fill puts decaps in every gap of four sites and more. The slice holds
16,274 decaps (3,046 um2) and 18,277 fillers (414 um2), the top 78,883
decaps (22,413 um2) and 34,241 fillers (847 um2). The kit gives no Liberty
view of the decap cells, so neither the sign-off's power nor the own
virus check counts their leakage, and the static drop is not changed by
them. Their leakage was not bounded in this run.

4 Every Shape Inside the Outline
================================

The slice's pins now stand 0.144 um higher, so that their shapes reach
from the south edge up, and the top's core stands two rows inside the die.
The floorplan check on the final stream and abstract of each level
printed:

.. code-block:: text

   GDS final.gds: 34 layers, 0 reach past the die                (slice)
   LEF ore_slice.lef: 372 rectangles, 0 past the outline
   GDS final.gds: 50 layers, 0 reach past the die                (top)
   LEF ore_top.lef: 4302 rectangles, 0 past the outline
   FAIL outline: 1 of 3 LEF rectangles reach past 107.568 x 140.4 um   (bad input)

On the R12 views the same check found 276 slice pins 0.144 um below the
south edge, and at the top 17 layers past the south and north edges (the
M1 and M2 rails and the cell layers of the rows on the edges, vias on the
edge rails, and the ends of the M9 straps).

5 Own Checks
============

Every own check passed on the release build at commit 174cffb, and each
refused its bad input, as printed (the build paths cut):

.. code-block:: text

   check-scan               PASS  slice 4 chains of 1371 to 1371 flops; top 36 chains of 1286 to 1371 flops; 72 of 72 clock gates open on scan_en; top chains at most 1371 flops
   check-reset-x            PASS  12 control outputs unknown before reset and known from its last 8 cycles on, rtl and slice netlist (final.v)
   check-flat-timing        PASS  worst setup 72.3 ps (SS func), worst hold 10.0 ps (FF func), flat over 8 slices
   check-clock              PASS  insertion/skew at SS slice 200/41 ps, top 483/42 ps, flat 483/78 ps (at most 595/100 ps)
   check-slvt               PASS  SLVT slice 2.3% of 25732 cells (final.v), top 0.6% of 27262 cells (final.v) (at most 35%)
   check-utilization        PASS  slice 53.7% (final.def), top widest channel 11.66 um (final.def) (slice 54% +- 1, channels at most 12 um)
   check-ir-sum             PASS  VDD 1.43%, VSS 1.25% at 1.25 times virus power, slice plus top (at most 3.0%)
   check-virus-power        PASS  standard cells: virus 51.3 mW, sustained 47.1 mW (1.09 times); with SRAMs 77.1 against 71.9 mW, estimate at TT
   checks: 8 passed, 0 failed
   checks: 8 passed, 0 failed
   check-scan-bad  PASS  the check refused the bad input: slice: gate_chain2/SE (ICGx1_ASAP7_75t_R) is driven by tie_low/L (TIELOx1_ASAP7_75t_R), not scan_en
   check-scan-bad  PASS  the check refused the bad input: top chain 32: 1288 flops, longer than the longest slice chain (2)
   check-reset-x-bad  PASS  the check refused the bad input: rtl: seq_gnt_valid is unknown at 55.000 ns
   check-flat-timing-bad  PASS  the check refused the bad input: SS func: setup slack -195.2 ps, TNS -2471.9 ps
   check-clock-bad  PASS  the check refused the bad input: slice: insertion delay 612.0 ps at u_bank_23.word_q$_DFF_P_/CLK, over 595 ps
   check-slvt-bad  PASS  the check refused the bad input: slice: SLVT is 50.0% of 4 cells, over 35%
   check-utilization-bad  PASS  the check refused the bad input: slice utilization is 1.64%, outside 54% +- 1 points
   check-ir-sum-bad  PASS  the check refused the bad input: VDD: 1.25 x (0.520% + 1.950%) = 3.087%, over 3.0%
   check-virus-power-bad  PASS  the check refused the bad input: the virus draws 24.85 mW of standard-cell power, no more than the sustained run's 47.06 mW

The four-state reset check now simulates the routed slice netlist with its
spares, where R12 used the synthesized one. The scan check shifted every
chain with the spare flops in. The flat timing check first failed on this
build at commit d3d5016: it counted 2,857 drivers without parasitics, all
of them outputs that drive nothing (unused adder outputs and the spare
gates' open outputs), against a limit of 1% of the nets. Since commits
a7bf697 and 174cffb it counts only wholly unannotated drivers with loads,
0 here, and its bad input still fails on its slack.

6 Worst Paths
=============

The five worst setup paths at SS in ``func`` of each level, from the
sign-off's timing reports, and of the flat timing, from the own check,
are given in the following table.

+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Level  | Slack      | Start                             | End                                      | Cells | What limits it                       |
+========+============+===================================+==========================================+=======+======================================+
| Slice  | +124.5 ps  | u_release_walk.head[1]            | u_ready_table.next_ready[6]              | 34    | head pointer through buffer trees of |
|        |            |                                   |                                          |       | 32 and 28 loads into the next-ready  |
|        |            |                                   |                                          |       | lookup                               |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Slice  | +132.0 ps  | u_release_walk.head[1]            | u_ready_table.next_ready[1]              | 33    | the same lookup                      |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Slice  | +139.2 ps  | rel_ready (port, 625 ps budget)   | u_release_walk.g_buffer[2].u_gate.u_icg  | 17    | input budget and the release         |
|        |            |                                   |                                          |       | buffer's room term into a clock gate |
|        |            |                                   |                                          |       | enable                               |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Slice  | +140.0 ps  | u_cmp_accept.beat_port[0]         | g_bank[3].u_bank.write_forced            | 28    | port decode of the accepted beat     |
|        |            |                                   |                                          |       | into bank 3's forced write           |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Slice  | +142.6 ps  | u_release_walk.head[1]            | u_ready_table.next_ready[2]              | 35    | the next-ready lookup                |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Top    | +89.4 ps   | u_rel_arb.g_lane[1].skid_valid_q  | u_rel_arb.mask_q[9]                      | 35    | lane state through the arbiter's     |
|        |            |                                   |                                          |       | rotation into its mask, 102 ps in    |
|        |            |                                   |                                          |       | one AND5                             |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Top    | +89.5 ps   | seq_req_valid (port)              | u_seq_route.input_skid_queue_q[6]        | 35    | input budget, and a hold delay cell  |
|        |            |                                   |                                          |       | of 96 ps in the path                 |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Top    | +89.9 to   | u_rel_arb.g_lane[1].skid_valid_q  | u_rel_arb.mask_q[14], [12] and [10]      | 35    | the arbiter's mask update            |
|        | +90.0 ps   |                                   |                                          |       |                                      |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Flat   | +72.3 to   | u_rel_arb.g_lane[1].skid_valid_q  | u_rel_arb.mask_q[9], [14], [10], [13]    | 35    | the top's arbiter path, timed with   |
|        | +73.2 ps   |                                   | and [12]                                 |       | the slices' netlists and parasitics  |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+

Every path is long logic rather than long wire: the largest single stage
is at most about 100 ps. In the slice the head pointer of the release walk
fans out through buffer trees of 32 and 28 loads into the lookup of the
next ready bits, 33 to 35 cells deep. At the top the lane state of the
release arbiter feeds the rotation mask of the arbiter, 35 cells deep,
and ``seq_req_valid`` passes a hold delay cell of 96 ps on its way to the
sequence router's input skid. If the period were cut, the first things to
try would be a copy of the release walk's head register for the ready
table, which removes both buffer trees from the slice's worst paths
(about 100 ps), and in the top a second register stage for the arbiter's
mask update, with the hold on ``seq_req_valid`` met at the input buffer
rather than in the path. Both are RTL changes. Without them, a tighter
period would first be tried with the hold repair kept off setup-critical
paths.

7 Before and After
==================

The release is set against release 1.0 in the following table.

+------------------------------------------------+------------------------------------+------------------------------------+
| Figure                                         | R12                                | R13                                |
+================================================+====================================+====================================+
| Slice cells after synthesis, and spares        | 19,521, none                       | 19,521, and 138 spares             |
+------------------------------------------------+------------------------------------+------------------------------------+
| Top cells after synthesis, and spares          | 17,043, none                       | 17,212, and 805 spares             |
+------------------------------------------------+------------------------------------+------------------------------------+
| Slice utilization after routing (own)          | 54.1%                              | 53.7%, 0.21 points of it spares    |
+------------------------------------------------+------------------------------------+------------------------------------+
| Slice setup SS, hold FF (sign-off)             | +125.5 ps, +8.7 ps                 | +124.5 ps, +9.2 ps                 |
+------------------------------------------------+------------------------------------+------------------------------------+
| Top setup SS, hold FF (sign-off)               | +57.1 ps, +8.6 ps                  | +89.4 ps, +15.6 ps                 |
+------------------------------------------------+------------------------------------+------------------------------------+
| Flat setup SS, hold FF (own)                   | +39.7 ps, +7.7 ps                  | +72.3 ps, +10.0 ps                 |
+------------------------------------------------+------------------------------------+------------------------------------+
| Insertion and skew, flat (own)                 | 475 ps, 72 ps                      | 483 ps, 78 ps                      |
+------------------------------------------------+------------------------------------+------------------------------------+
| Slice IR, VDD and VSS (sign-off)               | 0.42%, 0.26%                       | 0.43%, 0.27%                       |
+------------------------------------------------+------------------------------------+------------------------------------+
| Top IR, VDD and VSS (sign-off)                 | 0.84%, 0.72%                       | 0.71%, 0.73%                       |
+------------------------------------------------+------------------------------------+------------------------------------+
| IR sum at 1.25 times the virus (own)           | 1.57%, 1.23%                       | 1.43%, 1.25%                       |
+------------------------------------------------+------------------------------------+------------------------------------+
| Power at the virus, slice and top (sign-off)   | 31.15 mW, 262.7 mW                 | 31.18 mW, 263.0 mW                 |
+------------------------------------------------+------------------------------------+------------------------------------+
| Virus and sustained standard-cell power (own)  | 50.9 mW, 46.6 mW                   | 51.3 mW, 47.1 mW                   |
+------------------------------------------------+------------------------------------+------------------------------------+
| SLVT share, slice and top (own)                | 1.6%, 1.5%                         | 2.3%, 0.6%                         |
+------------------------------------------------+------------------------------------+------------------------------------+
| Scan chains, slice and top (own)               | 1,368, 1,270                       | 1,371, 1,286 to 1,288              |
+------------------------------------------------+------------------------------------+------------------------------------+
| Shapes past the outline                        | slice 276 pins by 0.144 um, top 17 | none                               |
|                                                | layers by up to 0.023 um           |                                    |
+------------------------------------------------+------------------------------------+------------------------------------+

The top's setup slack moved from +57.1 to +89.4 ps with the new placement,
not from a timing change: the spares and the core inset changed the
placement of the spine, and the worst path is now the arbiter's mask
update instead of its drain.

8 Not Checked
=============

- The DRC deck ran on the windows that the sign-off command draws, 36 of
  the slice's 165 and 313 of 1,564 of the top's. ASAP7 has no LVS deck.
- The decaps' leakage is in no power figure.
- Spare groups do not reach the slices' SRAM channels (up to about 98 um).
- The top's ``--release`` run was the only whole sign-off run of the top's
  final layout. Its figures were recorded by a run of the checks that give
  them.
- Mutant survivors: two at the top (traced, no port effect, plan section
  14) and one in the slice.
