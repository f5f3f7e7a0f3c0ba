=============================================
R04 to R06: First Layouts and Sign-off Runs
=============================================

1 Runs
======

R04 took the slice (commit c7d99c3) from placement to GDS, R05 took the top
(commit 6411f79) to GDS on the routed slice's views, and R06 is the whole
sign-off run of the slice on the R04 layout, with the project's own checks
on R04 and R05. The top had partial sign-off runs only (slack, electrical,
clocks, placement, routing, grid and ir). No whole sign-off run of the top
was made.

2 Slice Sign-off (R06)
======================

The slice's whole run ended SIGNOFF FAIL. The lines of the report are:

.. code-block:: text

   PASS   lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings
   PASS   placement, macros, grid, routing, power, drc, lvs
   PASS   corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
   FAIL   mutants      76.667 % (at least 85), 23 of 30 caught (1 set aside)
   FAIL   ir           drop/VDD 1.2289 % (at most 0.6), 8.6 mV at u_ready_table.ready[520] (0.783, 2.43)
   FAIL   ir           drop/VSS 6.2464 % (at most 0.6), 43.7 mV at spare_word[112] (0.999, 0)
   ERROR  record       runs/signoff.csv has no row for ore_slice
   N/A    frozen, antenna, rebuilt, levels, goals, faults

Timing at sign-off was setup +143.9 / +280.4 / +358.7 ps at SS / TT / FF and
hold +36.2 / +10.2 ps at SS / FF, with clock latency 177 ps, clock skew
20.5 ps and port skew 8.3 ps. Power at the virus was 31.0 mW, 26.5 mW of it
in the five SRAMs.

Earlier slice runs of the same day failed on two M4 spacing markers between
abutting SRAMs, 71 ports without a buffer, 12 V1.S.3 markers beside the M5
straps and slew on the ``scan_en`` tree. Each was mended in the flow: the
SRAMs are pushed together, port buffers are added at placement, M2 rails
are laid over the M1 rails, and the ``scan_en`` tree is repaired with its
case analysis lifted. The IR drop fell from 2.27% / 41% to 1.23% / 6.25%.

3 Diagnosis of the IR Miss
==========================

The slice core equals its die, so the VSS rail on the south edge lies half
outside the core and is reached by only two straps. The VSS peak of 43.7 mV
sits on that rail. The VDD peak lies near the west edge, where one M5 strap
feeds a long stretch of rail. The next layout should move the south core
edge in by one rail pitch (0.54 um) or add via stacks on that rail, and
halve the M5 strap pitch in the logic band (5.4 um) while keeping 10.8 um
over the SRAM channels, whose M5 and M6 tracks the bank routing needs.

4 Own Checks (R04 and R05)
==========================

The project's own checks on the routed slice and top printed the following
lines.

.. code-block:: text

   check-flat-timing  PASS  worst setup 85.1 ps (SS func), worst hold 9.9 ps (FF func), flat over 8 slices
   check-clock        PASS  insertion/skew at SS slice 207/70 ps, top 463/37 ps, flat 462/89 ps (at most 595/100 ps)
   check-slvt         PASS  SLVT slice 1.3% of 23837 cells (final.v), top 4.1% of 24113 cells (final.v) (at most 35%)
   check-utilization  FAIL  slice 56.7% (final.def), top widest channel 11.66 um (final.def) (slice 54% +- 2, channels at most 12 um)

On the earlier slice views (07:56) the flat clock check failed at 131 ps of
skew, because the SRAM clock pins arrived 50 to 100 ps before the flops.
Each SRAM now has a clock buffer beside its pin, fed from the tree net whose
lead is nearest 10 ps at FF, and the flat skew fell to 89 ps (41 ps over the
registers alone). The slice's utilization rose from 52.9% at placement to
56.7% after routing, mostly through about 2,400 hold buffers that reach a
10 ps hold margin at FF.

The scan check (slice chains of 1,367 flops, top chains 32 to 34 of 1,677,
72 clock gates open on ``scan_en``), the four-state reset check and the
virus power check (standard cells 50.2 mW under the virus against 45.6 mW
sustained, an estimate at TT) passed on the layouts before R04 and R05 and
were not run again on them.

5 Figures Before and After
==========================

The main figures of the first and the final slice layouts of the day are
given in the following table.

+--------------------------------+------------------+------------------+
| Figure                         | First whole run  | R06              |
+================================+==================+==================+
| Router violations              | 2                | 0                |
+--------------------------------+------------------+------------------+
| DRC (kit deck, beyond stock)   | 12 V1.S.3        | 0                |
+--------------------------------+------------------+------------------+
| Ports without a buffer         | 71               | 0                |
+--------------------------------+------------------+------------------+
| IR drop VDD / VSS              | 2.27% / 41%      | 1.23% / 6.25%    |
+--------------------------------+------------------+------------------+
| Setup / hold slack (SS / FF)   | +102.6 / +4.2 ps | +143.9 / +10.2 ps|
+--------------------------------+------------------+------------------+
