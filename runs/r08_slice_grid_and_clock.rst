=====================================================
R08: Slice Power Grid, SRAM Clock Lead and Utilization
=====================================================

1 Runs
======

R08 took the slice (commit 923da6f and the three layouts before it) from
synthesis to GDS four times, each judged by the sign-off ir check alone,
and the top once more on the last slice. The slice flow takes about three
minutes on eight threads and the top about four, so each change to the
grid was taken to a routed database and judged there.

2 IR Drop
=========

The slice's limit is 0.6% of 0.7 V (4.2 mV) at the virus power. The
feed points are the slice's M6 pins. The resistances that sign-off uses
make the grid's weak parts plain: M1 and M2 rails of 18 nm give about 28
ohm per um together, and a stack of single cuts from M2 to M5 gives 46
ohm. The hot spots before and after each change are given in the
following table.

+------+----------------------------------+-------------------------------+-------------------------------+
| Step | Grid                             | VDD worst                     | VSS worst                     |
+======+==================================+===============================+===============================+
| R06  | core equal to the die, M5 and M6 | 1.23%, 8.6 mV at              | 6.25%, 43.7 mV at             |
|      | straps at 10.8 um                | (0.78, 2.43), west edge       | (1.00, 0.00), south edge rail |
+------+----------------------------------+-------------------------------+-------------------------------+
| a    | core's south edge 0.54 um inside | 0.59%, 4.1 mV at              | 0.63%, 4.4 mV at the pool     |
|      | the die, M5 at 5.4 um            | (12.4, 0.81), port buffers    | SRAM clock buffer (99.3,      |
|      |                                  |                               | 141.5), north edge rail       |
+------+----------------------------------+-------------------------------+-------------------------------+
| b    | north edge also 0.54 um inside,  | 0.71%, 5.0 mV at an SRAM      | 0.55%, 3.9 mV                 |
|      | first M6 pair 1 um above the     | clock buffer (62.7, 141.2),   |                               |
|      | south edge                       | 10 um below the last M6 pair  |                               |
+------+----------------------------------+-------------------------------+-------------------------------+
| c    | M6 pairs spread evenly from the  | 0.51%, 3.54 mV at (62.7,      | 0.56%, 3.92 mV at (99.3,      |
|      | core's south to its north edge   | 141.2)                        | 141.5)                        |
+------+----------------------------------+-------------------------------+-------------------------------+

The VSS rail on the die's south edge lay half outside the core, so its
vias to the straps were left out, and the rails hung from the few straps
that reached them. With the core's edges two rows inside the die, every
rail gets its vias. The SRAMs stay flush with the die's north edge. The
last hot spots are the clock buffers beside the SRAM clock pins at the top
of the channels, which switch a large load every cycle.

3 SRAM Clock Lead
=================

Each SRAM clock pin has a buffer, fed from the tree net that gives the
wanted lead over the registers. The lead was measured at the fast corner
with placement parasitics. After routing, the SRAMs arrived 40 to 60 ps
ahead of the registers at the slow corner, and the flat skew with the SRAM
clock pins was 115 ps against 100. The lead is now set at the slow corner,
at -5 ps, because routing brought the SRAM pins 3 to 20 ps earlier than the
placement estimate. The project's clock check then read a skew of 18 ps in
the slice, 50 ps at the top and 52 ps flat, with the SRAM clock pins
counted. The SRAM inputs took about 1,100 more hold buffers.

4 Utilization
=============

The core was sized for 54% at placement, and the clock tree and hold
repair brought the slice to 56.7% after routing in R04. The floorplan now
multiplies the placed area by 1.07 for the tree and repairs. The last
layout was at 50.2% placed and 55.0% routed (own check), inside 54% +- 2.
