=================================================
R16: Release 1.3, the Register in the Base Layers
=================================================

1 Run
=====

R16 is the release run of release 1.3. ``PARITY_SLICES`` is in the RTL,
the slices' SRAM channels hold spare groups, and both levels were rebuilt
from the RTL on a clean clone (``/work`` beside the locked copies, so that
the lock check compares them) with an empty build folder: one host of 15
cores, eight threads for the layout and ``-j 8`` for the sign-off command.
It took three tries, and the following table gives each.

+-----+----------+-----------------------------------------------+------------------------------------------+
| Try | Commit   | Result                                        | Cause and fix                            |
+=====+==========+===============================================+==========================================+
| 1   | b49b0d2  | ``make signoff SIGNOFF_ARGS=--record``: slice | The slice's ECO stage rerouted 1,920     |
|     |          | SIGNOFF PASS (28 checks); stopped by hand     | nets through an overflow of 845 in 12    |
|     |          | during the top's sign-off                     | minutes, and the test suite took 30      |
|     |          |                                               | minutes. The hold cells on the SRAM      |
|     |          |                                               | inputs stand at the channel mouths,      |
|     |          |                                               | outside the fences, and left 160 slew    |
|     |          |                                               | misses after global routing. Fix         |
|     |          |                                               | 6fd304d: the limits are repaired again   |
|     |          |                                               | after the hold repair (0 left, ECO stage |
|     |          |                                               | 15 s).                                   |
+-----+----------+-----------------------------------------------+------------------------------------------+
| 2   | 6fd304d  | ``make signoff SIGNOFF_ARGS=--record`` in 95  | An earlier repair had buffered ``rst_n`` |
|     |          | min, exit 2: slice SIGNOFF PASS (28 checks,   | before the tree, so the clock-tree stage |
|     |          | figures recorded); top SIGNOFF FAIL, its      | kept that buffer without dont_touch, and |
|     |          | electrical check found ``rst_n`` on the       | a later repair removed it. Fix 8520777:  |
|     |          | reset synchronizers with no buffer; every own | the buffer is dont_touch either way.     |
|     |          | check passed and refused its bad input        |                                          |
+-----+----------+-----------------------------------------------+------------------------------------------+
| 3   | dc93eab  | top rebuilt from its clock tree; own checks   |                                          |
|     |          | and outline checks again (all PASS); figures  |                                          |
|     |          | of both levels recorded by runs of the checks |                                          |
|     |          | that give them; ``--release``: slice SIGNOFF  |                                          |
|     |          | PASS (29 checks, record 17 of 17), top        |                                          |
|     |          | SIGNOFF PASS (30 checks, record 19 of 19)     |                                          |
+-----+----------+-----------------------------------------------+------------------------------------------+

The slice's layout did not change after try 2. Its whole run with
``--record`` in try 2 is the slice's SIGNOFF PASS, and its figures were
recorded again in try 3 by a run of the checks that give them (bench,
size, placement, routing, power, slack, constrained, exceptions), because
the recorded file of try 2 was lost when the clone was brought to dc93eab.
The top's figures were recorded in the same way, with sdc, goals, levels
and electrical (electrical PASS, 13 items). The ``--release`` runs of try
3 are the whole sign-off runs of the final layouts. Commits after dc93eab
change documents and run records only.

2 Verdicts
==========

The verdicts of the sign-off command are given in the following table.

+---------------+------------------------------------+--------+------------------------------------------+
| Level         | Run                                | Checks | Not applicable                           |
+===============+====================================+========+==========================================+
| ``ore_slice`` | whole, ``--record`` (try 2)        | 28     | frozen, antenna, rebuilt, levels,        |
|               |                                    |        | faults, record                           |
+---------------+------------------------------------+--------+------------------------------------------+
| ``ore_slice`` | ``--release`` (try 3)              | 29     | frozen, antenna, rebuilt, levels, faults |
+---------------+------------------------------------+--------+------------------------------------------+
| ``ore_top``   | ``--release`` (try 3)              | 30     | frozen, antenna, rebuilt, faults         |
+---------------+------------------------------------+--------+------------------------------------------+

The lock check compared the limits with the locked copies and passed at
both levels. The slice's ``--release`` run took 23 minutes and the top's
59, of which its DRC deck took the most. The top's levels check read the
slice's whole run of try 2 on the same GDS. The last lines of the two ``--release`` runs read:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1259 s                   (slice, --release)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ore_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3508 s                   (top, --release)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ore_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Cells, Spares and Area
========================

The top's synthesis takes ``PARITY_SLICES`` as ordinary logic: 8 flops on
``clk`` for the register and 5 more held write-data flops on ``pclk``. No
spare cell is used, so all 805 spares of the top and all 264 of each slice
are free. The slice's six new groups stand in the SRAM channels, two to a
channel, with the group's gates and ties and no flops (plan, section 8.4).

The channel groups took 0.14 points of utilization, and the repairs about
0.9 points more than in R13. Most of it is hold cells: on scan inputs
2,148 to 2,373, on data inputs 176 to 281, and 3,172 to 3,700 hold cells
in all. The SRAM clocks now all hang on one leaf net and reach the SRAMs
19.5 ps after the registers' mean at FF (1.3 ps in R13), which adds hold cells
on the SRAM inputs. A second choice of each SRAM clock's net with all
five buffers in place was tried by hand and took the same net, so it was
not kept. The slice ends at 54.8%, 0.24 points (about 18 um2) below the
top of the window.

The distance from a cell to the nearest spare group was measured with a
one-off script on the final DEF (not a committed check): at most 21.4 um
in the bank channels, 20.4 um in the pool channel and 22.5 um in the logic
band. The utilization check counts the taps among its cells (29,398 in
the slice), while the stage reports count them apart (26,704 cells and
2,694 taps). Both give the same utilization.

4 Testbench at Two Periods
==========================

All twelve runs of the final bench passed in the simulator at 1.25 and
at 1.0 ns, run by hand, and in Verilator at 1.25 ns in sign-off and at 1.0
ns by hand, with the bench that the top's ``--release`` run built (each
run with ``+period_ns=1.0`` appended). The run
``+test=registers,core_reset +clk_period_ns=1.0`` keeps the second ratio
in sign-off. Its clock check reads "clk: the runs applied 1.0, 1.25 ns".
The meeting of a parity error with a clearing write falls at delay 7 at
1.25 ns and at 11 at 1.0 ns, four delays into the sweep each time. The
twelve runs take 34.5 s together, against the bench's 40 s.

In the ``--release`` runs, coverage at the top is 100% of lines and
branches, and 28 of 30 mutants and 20 of 20 control mutants were caught
(the two survivors of R13). The slice's figures are 100%, 100%, 29 of 30
and 20 of 20.

5 Own Checks
============

Every own check passed on the final layouts of try 3 and refused its bad
input:

.. code-block:: text

   check-scan               PASS  slice 4 chains of 1371 to 1371 flops; top 36 chains of 1290 to 1371 flops; 72 of 72 clock gates open on scan_en
   check-reset-x            PASS  12 control outputs unknown before reset and known from its last 8 cycles on, rtl and slice netlist (final.v)
   check-flat-timing        PASS  worst setup 81.1 ps (SS func), worst hold 10.6 ps (FF func), flat over 8 slices
   check-clock              PASS  insertion/skew at SS slice 200/28 ps, top 456/28 ps, flat 456/41 ps (at most 595/100 ps)
   check-slvt               PASS  SLVT slice 3.2% of 26704 cells (final.v), top 1.6% of 26813 cells (final.v) (at most 35%)
   check-utilization        PASS  slice 54.8% (final.def), top widest channel 11.66 um (final.def) (slice 54% +- 1, channels at most 12 um)
   check-ir-sum             PASS  VDD 1.50%, VSS 1.33% at 1.25 times virus power, slice plus top (at most 3.0%)
   check-virus-power        PASS  standard cells: virus 51.2 mW, sustained 46.8 mW (1.09 times); with SRAMs 76.8 against 71.4 mW, estimate at TT

The outline checks found 0 shapes past the die in both streams and both
LEFs.

6 Worst Paths
=============

The five worst setup paths at SS in ``func`` of each level, from the
sign-off's timing reports, and of the flat timing, from the own check, are
given in the following table. Cells are those between the start and the
end point.

+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Level  | Slack      | Start                             | End                                      | Cells | What limits it                       |
+========+============+===================================+==========================================+=======+======================================+
| Slice  | +178.5 to  | ``gnt_ready`` (port, 625 ps       | ``u_seq_alloc.held_num[2]``, [0], [1],   | 8     | the port's budget, then the held     |
|        | +179.2 ps  | budget)                           | [3] and [4]                              |       | grant's load enable                  |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Top    | +98.3 ps   | ``u_rel_arb.g_lane[0].``          | ``u_rel_arb.target_q[2]``                | 23    | the arbiter's lane state into its    |
|        |            | ``skid_valid_q``                  |                                          |       | target                               |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Top    | +119.6 ps  | ``u_rel_arb.select_q[28]``        | ``u_rel_arb.drain_q[3]``                 | 22    | the arbiter's drain                  |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Top    | +125.6 ps  | ``scan_in[13]`` (port, 625 ps     | slice 3's scan input                     | 5     | the port's budget                    |
|        |            | budget in ``func``)               |                                          |       |                                      |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Top    | +125.9 and | ``seq_gnt_ready`` (port)          | ``u_seq_route.gnt_ready_q[4]`` and [5]   | 8     | the port's budget                    |
|        | +126.4 ps  |                                   |                                          |       |                                      |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Flat   | +81.1 ps   | ``u_rel_arb.g_lane[0].``          | ``u_rel_arb.target_q[2]``                | 23    | the top's arbiter path, timed with   |
|        |            | ``skid_valid_q``                  |                                          |       | the slices' netlists and parasitics  |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+
| Flat   | +104.3 to  | ``u_rel_arb.select_q[28]``,       | ``u_rel_arb.drain_q[3]``, [4], [1] and   | 21 to | the arbiter's drain                  |
|        | +114.5 ps  | [24] and ``g_lane[0].``           | [2]                                      | 22    |                                      |
|        |            | ``skid_valid_q``                  |                                          |       |                                      |
+--------+------------+-----------------------------------+------------------------------------------+-------+--------------------------------------+

The slice's internal paths, which limited it in R13 (the release walk's
head into the ready table, +124.5 ps), now have more slack than its grant
port, after the new placement. The top is still limited by the release
arbiter, whose lane state and drain are the paths that plan section 14
takes up for a shorter period.

7 Before and After
==================

The release is set against release 1.1 (R13) in the following table.

+------------------------------------------------+------------------------------------+------------------------------------+
| Figure                                         | R13                                | R16                                |
+================================================+====================================+====================================+
| Slice cells after synthesis, and spares        | 19,521, and 138 spares             | 19,521, and 264 spares             |
+------------------------------------------------+------------------------------------+------------------------------------+
| Top cells after synthesis, and spares          | 17,212, and 805 spares             | 17,135, and 805 spares (none used) |
+------------------------------------------------+------------------------------------+------------------------------------+
| Slice cells placed, and taps (flow)            | 25,732, and 2,694                  | 26,704, and 2,694                  |
+------------------------------------------------+------------------------------------+------------------------------------+
| Top cells placed (flow)                        | 27,262                             | 26,813                             |
+------------------------------------------------+------------------------------------+------------------------------------+
| Slice hold cells (flow)                        | 3,172                              | 3,700                              |
+------------------------------------------------+------------------------------------+------------------------------------+
| Slice utilization after routing (own)          | 53.7%, 0.21 points of it spares    | 54.8%, 0.35 points of it spares    |
+------------------------------------------------+------------------------------------+------------------------------------+
| Slice setup SS, hold FF (sign-off)             | +124.5 ps, +9.2 ps                 | +178.5 ps, +10.1 ps                |
+------------------------------------------------+------------------------------------+------------------------------------+
| Top setup SS, hold FF (sign-off)               | +89.4 ps, +15.6 ps                 | +98.3 ps, +16.5 ps                 |
+------------------------------------------------+------------------------------------+------------------------------------+
| Flat setup SS, hold FF (own)                   | +72.3 ps, +10.0 ps                 | +81.1 ps, +10.6 ps                 |
+------------------------------------------------+------------------------------------+------------------------------------+
| Insertion and skew, flat (own)                 | 483 ps, 78 ps                      | 456 ps, 41 ps                      |
+------------------------------------------------+------------------------------------+------------------------------------+
| Slice IR, VDD and VSS (sign-off)               | 0.43%, 0.27%                       | 0.50%, 0.33%                       |
+------------------------------------------------+------------------------------------+------------------------------------+
| Top IR, VDD and VSS (sign-off)                 | 0.71%, 0.73%                       | 0.70%, 0.73%                       |
+------------------------------------------------+------------------------------------+------------------------------------+
| IR sum at 1.25 times the virus (own)           | 1.43%, 1.25%                       | 1.50%, 1.33%                       |
+------------------------------------------------+------------------------------------+------------------------------------+
| Power at the virus, slice and top (sign-off)   | 31.18 mW, 263.0 mW                 | 31.18 mW, 263.1 mW                 |
+------------------------------------------------+------------------------------------+------------------------------------+
| Virus and sustained standard-cell power (own)  | 51.3 mW, 47.1 mW                   | 51.2 mW, 46.8 mW                   |
+------------------------------------------------+------------------------------------+------------------------------------+
| SLVT share, slice and top (own)                | 2.3%, 0.6%                         | 3.2%, 1.6%                         |
+------------------------------------------------+------------------------------------+------------------------------------+
| Scan chains, slice and top (own)               | 1,371, 1,286 to 1,288              | 1,371, 1,290 to 1,291              |
+------------------------------------------------+------------------------------------+------------------------------------+
| Farthest cell from a spare group, slice        | 98.2 um (channel), 22.6 um (band)  | 21.4 um (channel), 22.5 um (band)  |
+------------------------------------------------+------------------------------------+------------------------------------+

8 Not Checked
=============

- The DRC deck ran on the windows that the sign-off command draws, 36 of
  the slice's 165 and 313 of the top's 1,564. ASAP7 has no LVS deck and
  no antenna rules.
- The decaps' leakage is in no power figure.
- The channel groups have no flops, since the slice's chains are full, so
  a register in a channel takes its flops from a band group up to about
  98 um away.
- The slice has 0.24 points of utilization left below the window's top.
- The top's ``--release`` run is its only whole sign-off run of the final
  layout (try 3), and its figures were recorded by a run of the checks
  that give them.
- Mutant survivors: two at the top (traced, no port effect, plan section
  14) and one in the slice.
