==============================
R09: Whole Sign-off Runs
==============================

1 Runs
======

R09 holds the whole sign-off runs of both levels on the layouts of R08,
with the top rebuilt once for its grid, and the partial runs that led to
the last changes. The runs are listed in the following table.

+-------------------------------+-----------+-------------------------------------------------+
| Run                           | Commit    | Verdict and failing checks                      |
+===============================+===========+=================================================+
| Slice, whole                  | 6ac093d   | FAIL on design: the bench reached inside the    |
|                               |           | design by a bound tap that flipped SRAM bits.   |
|                               |           | Stopped after design, equiv and crossings.      |
+-------------------------------+-----------+-------------------------------------------------+
| Slice, whole, --record,       | 5a845aa   | SIGNOFF PASS, 27 checks. The DR-11 case was     |
| first                         |           | added to the bench while it ran, so its checks  |
|                               |           | saw two states of the bench.                    |
+-------------------------------+-----------+-------------------------------------------------+
| Top, logic, layout and timing | 923da6f   | all passed, 19 checks; the slices drew no power |
|                               |           | in it, since no slice run was kept yet          |
+-------------------------------+-----------+-------------------------------------------------+
| Top, decks                    | 923da6f   | drc FAIL: 39 V1.S.3 markers in the spine        |
+-------------------------------+-----------+-------------------------------------------------+
| Top, whole, --record          | 8853f07   | stopped by hand after gatesim failed on the     |
|                               |           | final netlist (assertion before reset); 17      |
|                               |           | checks had passed                               |
+-------------------------------+-----------+-------------------------------------------------+
| Top, ir and drc               | a0d30aa   | ir passed (1.28% and 1.28%), drc passed         |
+-------------------------------+-----------+-------------------------------------------------+
| Slice, whole, --record        | a0d30aa   | SIGNOFF PASS, 27 checks                         |
+-------------------------------+-----------+-------------------------------------------------+
| Top, whole, --record          | a0d30aa   | SIGNOFF PASS, 29 checks                         |
+-------------------------------+-----------+-------------------------------------------------+

The last lines of the two whole runs are:

.. code-block:: text

   SIGNOFF PASS ore_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ore_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes runs/signoff.csv.
The top's levels check found the slice's whole run on the same GDS and
RTL, and its goals check found the three locked goals met.

2 Causes and Fixes
==================

The sign-off design check refuses a bench that reaches inside the design,
and the parity cases flipped stored bits through a module bound to the SRAM
model. The SRAM model now has a fault signature of its own: a written word
whose bits 79 to 16 hold a fixed 64-bit value is stored with the bit that
bits 6 to 0 name inverted. The bench plants its parity errors through the
completion ports alone.

.. code-block:: text

   FAIL  design   13 of 14 items passed
         fail bench/inside: 1 places where the bench reaches inside the design:
         tb/ore_top_tb.sv:2901 bind fakeram_256x128

The top's spine broke the corner spacing of V1 where a bare M1 rail via
stood beside a signal via. The slice had met the same rule in its first
layouts and cured it with M2 rails over the M1 rails, and the top now has
them too.

.. code-block:: text

   FAIL  drc      3 of 4 items passed
         fail rule/V1.S.3: 39 of 'Min. corner-to-corner spacing between two V1
         instances' at (369.95, 169.58) in ore_top and 38 more; stock blocks have none

The top's gate-level runs on the final netlist simulate the slices from
their RTL, from random starts. At the first clock edge the core reset had
not yet reached the slices, and an assertion in the release walk fired on
arbitrary state. Each module with assertions now disables them until it has
seen its reset. The flag loads nothing else, and the slice's synthesized
netlist stayed byte for byte the same, so no layout changed.

.. code-block:: text

   FAIL  gatesim  12 of 24 items passed
         fail final/test=workload: fails from seed1: %Error: ore_release_walk.sv:166:
         Assertion failed in ore_top_tb.dut.u_u_slice4.u_release_walk

3 Figures
=========

The last whole runs (commit a0d30aa, layouts of 923da6f for the slice and
8853f07 for the top) gave the figures in the following table. Slack is the
worst over both modes.

+--------------------------------------+------------------------+------------------------+
| Figure                               | Slice                  | Top                    |
+======================================+========================+========================+
| Setup slack, SS                      | +151.7 ps              | +61.4 ps               |
+--------------------------------------+------------------------+------------------------+
| Hold slack, FF                       | +6.7 ps                | +9.3 ps                |
+--------------------------------------+------------------------+------------------------+
| Clock latency, skew (sign-off)       | 168 ps, 16 ps          | 412 ps, 36 ps          |
+--------------------------------------+------------------------+------------------------+
| Power at the virus                   | 31.0 mW (26.6 mW in    | 261.8 mW (248.3 mW in  |
|                                      | the SRAMs)             | the slices)            |
+--------------------------------------+------------------------+------------------------+
| IR drop VDD / VSS at the virus       | 0.51% / 0.56%          | 1.28% / 1.28%          |
+--------------------------------------+------------------------+------------------------+
| Mutants, all / control               | 28 of 30 / 19 of 20    | 28 of 30 / 20 of 20    |
+--------------------------------------+------------------------+------------------------+
| Lines and branches covered           | 100% / 100%            | 100% / 100%            |
+--------------------------------------+------------------------+------------------------+
| DRC beyond the stock classes         | 0                      | 0                      |
+--------------------------------------+------------------------+------------------------+
| Bench, 12 runs                       | 22.3 s                 | 22.1 s                 |
+--------------------------------------+------------------------+------------------------+

The project's own checks on the same layouts printed the following lines.

.. code-block:: text

   check-scan         PASS  slice 4 chains of 1368 to 1368 flops; top 36 chains of 50 to 1677 flops;
                            72 of 72 clock gates open on scan_en
   check-reset-x      PASS  12 control outputs unknown before reset and known from its last 8 cycles on
   check-flat-timing  PASS  worst setup 42.9 ps (SS func), worst hold 9.8 ps (FF func), flat over 8 slices
   check-clock        PASS  insertion/skew at SS slice 191/18 ps, top 453/35 ps, flat 452/41 ps
   check-slvt         PASS  SLVT slice 1.3% of 25145 cells, top 5.2% of 24549 cells
   check-utilization  PASS  slice 55.0%, top widest channel 11.66 um
   check-virus-power  PASS  standard cells: virus 50.5 mW, sustained 45.8 mW (1.10 times)
   check-ir-sum       PASS  VDD 2.23%, VSS 2.30% at 1.25 times virus power, slice plus top

The top's drop is worst at the centres of slices 6 and 7 (8.97 mV), where
the analysis feeds each slice's power, and then along the east edge of the
spine, at the release port buffers (7.6 mV). The slice's is worst at the
SRAM clock buffers at the top of its channels (3.54 and 3.92 mV).

4 Not Checked
=============

- The DRC deck ran on 36 of the slice's 165 windows and on 306 of the top's
  1,530, as the sign-off command draws them. The other windows were not
  checked.
- ASAP7 has no LVS deck. The sign-off command traced the metal and vias of
  the GDS to the cells' pins, and the SRAMs are black boxes with their LEF
  pins.
- The sign-off books each SRAM at its Liberty power under the virus
  activity (about 2.3 mW) plus the 3.0 mW that the specification's limits
  add to each instance, 5.3 mW in all. Against the specification's 3.0 mW
  an SRAM, the sign-off's power and drop are therefore pessimistic. The own
  virus check uses 3.0 and 0.2 mW. (An earlier version of this record gave
  the Liberty alone as the source.)
- The release bars (``signoff run --release``) were not run.
- Three mutants survive: a staging entry of bank 3 without its reset (no
  port shows it, since every reader is gated by a valid bit that the reset
  clears), one compare bit of the pool's free map (needs a free of entry
  120 while the next candidate is 124), and an inverted stall term in the
  completion accept (a full pool did not show it).
- The walk's limit of 7 fragments is not reached by a test, and the
  pipeline model covers the chain walk as planned, not the as-built read of
  the next pointer.
