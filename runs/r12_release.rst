=========================================
R12: Release Run from a Clean Checkout
=========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
167c140 with an empty build folder, on one host of 15 cores with eight
threads for the flow and ``-j 8`` for the sign-off command. It rebuilt
both levels from the RTL to GDS and the hand-off views, ran the sign-off
command on the slice and then on the top, recording their figures in
runs/signoff.csv, and ran every own check and each check's bad input. It
ended with exit status 0 after 5,281 s (88 min). The later commits change
documents, the Murphi model and this record only.

2 Verdicts
==========

The verdicts of the two levels are given in the following table.

+---------------+--------------------+--------+------------------------------------------------+
| Level         | Verdict            | Passed | Not applicable                                 |
+===============+====================+========+================================================+
| ``ore_slice`` | SIGNOFF PASS       | 28     | frozen, antenna, rebuilt, levels, faults,      |
|               |                    |        | record (renewed by this run)                   |
+---------------+--------------------+--------+------------------------------------------------+
| ``ore_top``   | SIGNOFF PASS       | 29     | frozen, antenna, rebuilt, faults, record       |
|               |                    |        | (renewed by this run)                          |
+---------------+--------------------+--------+------------------------------------------------+

The lock check compared the limits with the locked copies and passed at
both levels. The top's levels check found the slice's run PASS on the same
GDS and RTL, and booked each slice at the 31.15 mW of that run.

The main figures of the sign-off command are given in the following table.

+---------------------------------------+----------------------+----------------------+
| Figure                                | ``ore_slice``        | ``ore_top``          |
+=======================================+======================+======================+
| Setup slack, SS, func                 | +125.5 ps            | +57.1 ps             |
+---------------------------------------+----------------------+----------------------+
| Hold slack, worst corner (FF)         | +8.7 ps              | +8.6 ps              |
+---------------------------------------+----------------------+----------------------+
| Clock latency and skew, SS            | 170 ps, 23 ps        | 428 ps, 48 ps        |
+---------------------------------------+----------------------+----------------------+
| Power at the virus, TT                | 31.15 mW (26.61 mW   | 262.7 mW             |
|                                       | SRAMs)               |                      |
+---------------------------------------+----------------------+----------------------+
| IR drop at the virus power            | 0.42% VDD, 0.26% VSS | 0.84% VDD, 0.72% VSS |
+---------------------------------------+----------------------+----------------------+
| Mutants caught, all and control       | 29 of 30, 20 of 20   | 28 of 30, 20 of 20   |
+---------------------------------------+----------------------+----------------------+
| Lines and branches covered            | 100%, 100%           | 100%, 100%           |
+---------------------------------------+----------------------+----------------------+
| Cells after synthesis                 | 19,521               | 17,043               |
+---------------------------------------+----------------------+----------------------+
| Die                                   | 107.568 x 140.40 um, | 453.6 x 330.48 um,   |
|                                       | 15,103 um2           | 149,906 um2, 1.373:1 |
+---------------------------------------+----------------------+----------------------+
| DRC windows run, markers judged       | 36 of 165, 0         | 313 of 1,564, 0      |
+---------------------------------------+----------------------+----------------------+
| Throughput, completions and releases  | 4.000, 4.000 a cycle | 4.000, 4.000 a cycle |
+---------------------------------------+----------------------+----------------------+
| Latency on an empty queue             | 11 cycles            | 11 cycles            |
+---------------------------------------+----------------------+----------------------+

3 Own Checks
============

Every own check passed, and each failed on its bad input, as printed:

.. code-block:: text

   check-scan               PASS  slice 4 chains of 1368 to 1368 flops; top 36 chains of 1270 to 1368 flops; 72 of 72 clock gates open on scan_en; top chains at most 1368 flops
   check-reset-x            PASS  12 control outputs unknown before reset and known from its last 8 cycles on, rtl and slice netlist (synth.v)
   check-flat-timing        PASS  worst setup 39.7 ps (SS func), worst hold 7.7 ps (FF func), flat over 8 slices
   check-clock              PASS  insertion/skew at SS slice 202/41 ps, top 476/43 ps, flat 475/72 ps (at most 595/100 ps)
   check-slvt               PASS  SLVT slice 1.6% of 25941 cells (final.v), top 1.5% of 25405 cells (final.v) (at most 35%)
   check-utilization        PASS  slice 54.1% (final.def), top widest channel 11.66 um (final.def) (slice 54% +- 1, channels at most 12 um)
   check-ir-sum             PASS  VDD 1.57%, VSS 1.23% at 1.25 times virus power, slice plus top (at most 3.0%)
   check-virus-power        PASS  standard cells: virus 50.9 mW, sustained 46.6 mW (1.09 times); with SRAMs 76.7 against 71.5 mW, estimate at TT
   checks: 8 passed, 0 failed
   check-scan-bad           PASS  the check refused the bad input: slice: gate_chain2/SE (ICGx1_ASAP7_75t_R) is driven by tie_low/L (TIELOx1_ASAP7_75t_R), not scan_en
   check-scan-bad           PASS  the check refused the bad input: top chain 32: 1270 flops, longer than the longest slice chain (2)
   check-reset-x-bad        PASS  the check refused the bad input: rtl: seq_gnt_valid is unknown at 55.000 ns
   check-flat-timing-bad    PASS  the check refused the bad input: SS func: setup slack -195.2 ps, TNS -2471.9 ps
   check-clock-bad          PASS  the check refused the bad input: slice: insertion delay 612.0 ps at u_bank_23.word_q$_DFF_P_/CLK, over 595 ps
   check-slvt-bad           PASS  the check refused the bad input: slice: SLVT is 50.0% of 4 cells, over 35%
   check-utilization-bad    PASS  the check refused the bad input: slice utilization is 1.64%, outside 54% +- 1 points
   check-ir-sum-bad         PASS  the check refused the bad input: VDD: 1.25 x (0.520% + 1.950%) = 3.087%, over 3.0%
   check-virus-power-bad    PASS  the check refused the bad input: the virus draws 24.65 mW of standard-cell power, no more than the sustained run's 46.62 mW

4 Release Bars
==============

``signoff run --release`` then ran on the same build, one level at a time,
each into a folder of its own. Both passed the release bars, with nothing
open: ``ore_slice`` SIGNOFF PASS with 29 checks (record included, 17 of 17
figures within 2% of the recorded ones) in about 17 minutes, and
``ore_top`` SIGNOFF PASS with 30 checks (record 19 of 19, levels and goals
included) in 53 minutes, with the DRC deck on 313 windows finishing last.

5 Virus Run
===========

The virus run is ``+test=virus`` of the testbench. Its conditions are
checked against the specification's four in the following table.

+------------------------------------+----------------------------------------------+----------------------------+
| Condition                          | How the run meets it                         | Seen                       |
+====================================+==============================================+============================+
| Every completion port busy every   | each port serves slices p and p + 4 in turn, | 4.00 of 4 ports busy a     |
| cycle                              | with at least two beats queued               | cycle over 3,000 cycles    |
+------------------------------------+----------------------------------------------+----------------------------+
| Payloads toggling on every beat    | each port inverts its payload and            | by construction; the       |
|                                    | destination bits on every beat, from 0x55    | toggle rate is not counted |
|                                    |                                              | on its own                 |
+------------------------------------+----------------------------------------------+----------------------------+
| Maximum fragments                  | ``FRAG_RESERVE`` reads 7, and every          | 3.641 beats written and    |
|                                    | completion carries 8 beats                   | 3.640 parts released a     |
|                                    |                                              | cycle                      |
+------------------------------------+----------------------------------------------+----------------------------+
| Every bank accessed every cycle    | not reachable: a slice takes one beat and    | bank duty 0.182, 7.28 of   |
|                                    | releases one part a cycle, so it reaches at  | the 40 SRAMs a cycle       |
|                                    | most 2 of its 5 SRAMs (DR-12)                |                            |
+------------------------------------+----------------------------------------------+----------------------------+

The sign-off books every SRAM at full power all the same, at its Liberty
power plus the 3.0 mW of the specification's limits, so the drop below
covers all 40 SRAMs accessed every cycle. The virus and the sustained
workload are compared in the following table (own check, estimate at TT
from gate-level activity with extracted parasitics, SRAMs booked at 3.0 mW
for each cycle with ``ce_in`` high and 0.2 mW otherwise).

+--------------------------------+----------------+----------------+
| Power                          | Virus          | Sustained      |
+================================+================+================+
| Standard cells, eight slices   | 36.71 mW       | 36.76 mW       |
+--------------------------------+----------------+----------------+
| Standard cells, top            | 14.18 mW       | 9.86 mW        |
+--------------------------------+----------------+----------------+
| Standard cells, all            | 50.90 mW       | 46.62 mW       |
+--------------------------------+----------------+----------------+
| SRAMs                          | 25.77 mW (6.35 | 24.89 mW (6.03 |
|                                | accesses a     | accesses a     |
|                                | cycle)         | cycle)         |
+--------------------------------+----------------+----------------+
| Total                          | 76.67 mW       | 71.51 mW       |
+--------------------------------+----------------+----------------+

The virus draws 1.09 times the sustained workload's standard-cell power,
all of the difference in the top's own cells. The slices' cells
draw the same in both runs, since a slice takes one beat a cycle in both.

6 IR Drop
=========

The drop at the virus power, from the sign-off's ir check at each level,
is given in the following table with its hot spots.

+------------------+-------------------------------------------+-------------------------------------------+
| Level, rail      | Worst drop                                | Place                                     |
+==================+===========================================+===========================================+
| Slice, VDD       | 0.42%, 2.95 mV                            | clock buffer of bank 0's SRAM (21.6,      |
|                  |                                           | 139.1)                                    |
+------------------+-------------------------------------------+-------------------------------------------+
| Slice, VSS       | 0.26%, 1.85 mV                            | a cell of the south port row (105.5,      |
|                  |                                           | 16.2)                                     |
+------------------+-------------------------------------------+-------------------------------------------+
| Top, VDD         | 0.84%, 5.86 mV                            | release output buffers on the east edge   |
|                  |                                           | (453.3, 143.9)                            |
+------------------+-------------------------------------------+-------------------------------------------+
| Top, VSS         | 0.72%, 5.06 mV                            | the power point of slice 7 (399.8, 70.7), |
|                  |                                           | slice 6 5.06 mV, slices 2 and 3 4.97 mV   |
+------------------+-------------------------------------------+-------------------------------------------+

The specification allows 3% per rail at 1.25 times the virus power on the
whole block. The drops of the two levels add, so the own check sums them:
1.25 x (0.42% + 0.84%) = 1.57% on VDD and 1.25 x (0.26% + 0.72%) = 1.23%
on VSS. The figures are estimates in two ways: the SRAMs' power comes from
their typical-only Liberty plus 3.0 mW, and the top books each slice as
one power point at its own run's 31.15 mW, not spread over the slice.

.. figure:: images/r12_top_vdd.png

   Top VDD drop, R12 (blue none, red 9 mV)

.. figure:: images/r12_top_vss.png

   Top VSS drop, R12 (same scale)

The hot spots before and after the fixes, with their maps, are in the R11
record: the top went from 1.28% on both rails (R09, the denser bump array)
to 0.84% and 0.72% with the 50 um lattice and the filled M8 and M9, and the
slice from 0.66% and 0.79% (first layout of the new outline) to 0.42% and
0.26%.

7 Not Checked
=============

- The DRC deck ran on the windows that the sign-off command draws, 36 of
  the slice's 165 and 313 of the top's 1,564. ASAP7 has no LVS deck, and the
  sign-off traced the GDS's metal and vias to the cells' pins.
- No mode times a capture cycle. The test rule of a capture cycle on one
  clock (DR-25) stands in the integration notes.
- Two mutants of the top's draw and one of the slice's survive, listed in
  the plan's section 14.
