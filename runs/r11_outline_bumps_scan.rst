===============================================================
R11: Outline at 1.37:1, Bumps at 50 um and Balanced Scan Chains
===============================================================

1 Runs
======

R11 took both levels from synthesis to GDS six times while the outline,
the bump lattice, the top grid, the slice grid and the scan chains were
changed, and judged each change with the sign-off command's ir, power,
slack and electrical checks and the project's own checks. The layouts of
commits f27ea18 to e620d8f are the last of them. The slice takes about
three minutes on eight threads and the top about four.

2 Bumps and the Top Grid
========================

The bump script had put both nets on one lattice of half the bump pitch,
117 bumps on the old die with neighbours 35.4 um apart. The specification
places bumps 50 um apart with the nets alternating. The new lattice is
square at 50 um, centred on the die, with the nets alternating along rows
and columns: 9 columns and 7 rows, 32 VDD and 31 VSS bumps.

With half the bumps, each carries about twice the current, and the old
grid (one 2 um M9 strap of each net every 50 um, M8 every 25 um) would
have spread it over the same thin straps. M8 and M9 carry only power, so
both are now filled with 2.0 um straps, the kit's widest (M8.W.5 and
M9.W.5), each net every 6.25 um. A bump pitch is eight strap pitches, so
every pad covers two straps of its own net wholly, and the sign-off's feed
points lie every 2 um along them under each pad (1,008 points). The
pdn stage fails if a feed point lies on no M9 strap of its net.

The top's drop at the virus power, with each slice booked at its own
power, is given in the following table. The R11 figures come from a run
of the ir check with each slice booked at 31.2 mW (the slice's power in
its own run), 263.1 mW in all.

+------+-------------------------------+-------------------------------+-------------------------------+
| Run  | Bumps and grid                | VDD worst                     | VSS worst                     |
+======+===============================+===============================+===============================+
| R09  | 117 bumps on a 25 um lattice, | 1.28%, 8.97 mV at the power   | 1.28%, 8.95 mV at the power   |
|      | one 2 um M9 strap a net every | point of slice 7              | point of slice 4              |
|      | 50 um                         | (390.7, 71.0)                 | (64.2, 71.8)                  |
+------+-------------------------------+-------------------------------+-------------------------------+
| R11  | 63 bumps at 50 um, nets       | 0.86%, 6.00 mV at a release   | 0.72%, 5.07 mV at the power   |
|      | alternating, M8 and M9 2 um   | output buffer on the east     | point of slice 7              |
|      | straps every 6.25 um a net    | edge (453.3, 142.3)           | (399.8, 70.7)                 |
+------+-------------------------------+-------------------------------+-------------------------------+

The maps below show the worst drop in each 2 um square, from blue (none)
to red (9 mV), with each slice drawn as a square at its power point. They
were drawn by scripts/ir_map.py from the voltage tables of the two runs.

.. figure:: images/r11_top_vdd_before.png

   Top VDD drop, R09

.. figure:: images/r11_top_vdd_after.png

   Top VDD drop, R11

.. figure:: images/r11_top_vss_before.png

   Top VSS drop, R09

.. figure:: images/r11_top_vss_after.png

   Top VSS drop, R11

The sign-off books each SRAM at its Liberty power under the virus
activity plus the 3.0 mW that the specification's limits add, 5.3 mW in
all, so these drops are pessimistic against the specification's 3.0 mW an
SRAM.

3 Outline
=========

The die was 443.2 x 334.8 um (1.32:1). The slice height now steps so that
the die is about 1.4:1, and the slice width is the widest that keeps the
die within 150,000 um2 (plan section 8.1). The results are given in the
following table.

+----------------------------------+---------------------+----------------------+----------------------+
| Layout                           | Slice               | Die                  | Slice utilization    |
+==================================+=====================+======================+======================+
| R08 and R09                      | 104.976 x 142.56 um | 443.2 x 334.8 um,    | 55.0% routed         |
|                                  |                     | 1.32:1               |                      |
+----------------------------------+---------------------+----------------------+----------------------+
| R11, 64 height steps, buffers    | 108.864 x 138.24 um | 458.8 x 326.2 um,    | 55.2% routed         |
| for hold                         |                     | 1.41:1               | (54.4% predicted)    |
+----------------------------------+---------------------+----------------------+----------------------+
| R11, 64 height steps, delay      | 108.864 x 138.24 um | 458.8 x 326.2 um,    | 54.5% routed         |
| cells for hold                   |                     | 1.41:1               |                      |
+----------------------------------+---------------------+----------------------+----------------------+
| R11, 65 height steps, RVT delay  | 107.568 x 140.40 um | 453.6 x 330.5 um,    | 54.1% routed         |
| cells for hold                   |                     | 1.37:1, 149,906 um2  | (54.0% predicted)    |
+----------------------------------+---------------------+----------------------+----------------------+

The first layout spent 243 um2 on 3,327 hold buffers, most of them on the
SRAM data inputs, and its ECO added 866 more to mend five input paths by
1.7 ps. Delay cells took 218 um2, but 2,554 of them were SLVT and raised
the slice's SLVT share from 1.3% to 12.3%, so hold repair now takes RVT
delay cells only. The review of the change (DR-23) preferred 65 height
steps, which predict 54.0% where 64 steps predict 54.4%.

4 Slice Grid
============

The M6 pairs were spread with the same pitch from the core's south edge,
so the new core height left 3.24 um between the last pair and each edge,
and the SRAM clock buffers at the top of the channels lost their nearby
strap. The pairs now span the core exactly, at 10.632 um. The SRAM clock
buffers then still drew along the rails to the nearest VSS strap of M5,
1.8 um away. Each is now placed midway between a VDD and a VSS strap. The
hot spots are given in the following table.

+-------------------------------+-------------------------------+-------------------------------+
| Step                          | VDD worst                     | VSS worst                     |
+===============================+===============================+===============================+
| 64 steps, M6 pairs 3.24 um    | 0.66%, 4.63 mV at SRAM clock  | 0.79%, 5.50 mV at SRAM clock  |
| from each edge                | buffer 1 (24.1, 136.9)        | buffer 0 (18.3, 137.2)        |
+-------------------------------+-------------------------------+-------------------------------+
| 65 steps, M6 pairs at both    | within 0.6%                   | 0.64%, 4.50 mV at SRAM clock  |
| edges                         |                               | buffer 3 (65.3, 139.3)        |
+-------------------------------+-------------------------------+-------------------------------+
| SRAM clock buffers midway     | 0.42%, 2.95 mV at SRAM clock  | 0.26%, 1.85 mV at a port      |
| between straps                | buffer 0 (21.6, 139.1)        | cell (105.5, 16.2)            |
+-------------------------------+-------------------------------+-------------------------------+

.. figure:: images/r11_slice_vss_before.png

   Slice VSS drop, first layout of the new outline (red at 5.5 mV)

.. figure:: images/r11_slice_vss_after.png

   Slice VSS drop, SRAM clock buffers between straps (same scale)

.. figure:: images/r11_slice_vdd_before.png

   Slice VDD drop, first layout of the new outline (red at 5.5 mV)

.. figure:: images/r11_slice_vdd_after.png

   Slice VDD drop, SRAM clock buffers between straps (same scale)

The whole slice run on the last layout passed every check but record,
whose figures had moved (setup 125.5 ps against 151.7 recorded, wire
length 288,000 um against 244,000).

5 Scan Chains
=============

The top's 5,030 ``clk`` flops were on chains 32 to 34 at 1,677 each, 23%
longer than a slice chain. Chain 35 now takes the westmost 1,220 ``clk``
flops and then the 50 ``pclk`` flops, joined by a lockup latch on ``clk``,
and every top chain holds 1,270 flops. The own scan check shifts every
chain and fails a top chain longer than the longest slice chain (1,368).

With the clocks related in shift mode, the functional crossings from
``pclk`` to ``clk`` showed as hold misses of up to 53.4 ps, all ending on D
pins of scan flops, which take SI in that mode. Those paths are left out
of the shift mode by a false path from ``pclk`` to ``clk`` with its reason.
The crossing of chain 35 runs from ``clk`` to ``pclk`` and stays timed.

6 Flow
======

- Commands that only the router has (its placement seed, hold-only cells,
  held-port repair, extraction rules, the scaled minimum period) stood in
  the layout scripts. They now stand behind plain step names in the tools
  hooks, which every stage sources.
- The top's ECO repaired hold only below 0 ps, and routing had left the
  fast corner at 2.0 ps, against a sign-off timer 3 to 4 ps below the flow.
  It now repairs to 5 ps (9.4 ps after the ECO).
- The slice's ECO left one short after its first routing call, and once an
  SRAM data pin driven at 410 ps against 320. It now calls the router
  again while violations are left, and repairs the limits again after the
  hold repair.

7 Not Checked Here
==================

- The top's drop in this record comes from a run that booked each slice at
  a set 31.2 mW. The whole runs of R12 take each slice's own run.
- The top's DRC, LVS and timing on these layouts were checked in a partial
  run before R12, and the bench, mutants and coverage in the whole runs of
  R12.
