=============================
Samsun-ORE Integration Notes
=============================

1 Block
=======

Samsun-ORE is delivered as one hard block, ``ore_top``, of 443.2 x 334.8 um.
It contains eight placed copies of the hardened slice ``ore_slice`` and 40
``fakeram_256x128`` macros. Its ports, registers and
behaviour are specified in the Samsun-ORE Interface Specification, and its
floorplan, clocking and power grid in the Samsun-ORE Ordered-Release Engine
specification.

2 Hand-off Views
================

``make slice-handoff`` builds the views of the slice under
``build/handoff/ore_slice/``, and ``make top-handoff`` those of the block
under ``build/handoff/ore_top/``. The views are listed in the following
table. They are built from the layouts that passed the sign-off command at
both levels in run R09.

+---------+----------------------------------------------------------+--------------------------------+
| View    | Content                                                  | Corners or modes               |
+=========+==========================================================+================================+
| GDS     | merged layout of the top with the slices and the SRAM    | one                            |
|         | macros                                                   |                                |
+---------+----------------------------------------------------------+--------------------------------+
| LEF     | abstract of ``ore_top`` with outline, signal pins, power | one                            |
|         | pins on M9 and blockages                                 |                                |
+---------+----------------------------------------------------------+--------------------------------+
| Liberty | port timing of ``ore_top``, clock insertion included     | SS 0.63 V 100 C, FF 0.77 V 0 C |
+---------+----------------------------------------------------------+--------------------------------+
| Netlist | Verilog netlist of the top and the slice, scan chains    | one                            |
|         | stitched                                                 |                                |
+---------+----------------------------------------------------------+--------------------------------+
| SPEF    | parasitics of the top and of the slice                   | slow and fast extraction       |
+---------+----------------------------------------------------------+--------------------------------+
| SDC     | constraints of the block at its ports                    | ``func``, ``shift``            |
+---------+----------------------------------------------------------+--------------------------------+

The SRAM timing view is typical only and is derated by 10%, so the Liberty
figures that pass through the macros are estimates.

3 Clocks and Resets
===================

``clk`` and ``rst_n`` enter at the southwest corner, where the uncore spine
delivers them. ``pclk`` and ``presetn`` enter on the south edge. ``pclk`` is
asynchronous to ``clk``, and no path between them needs timing at the chip.

The external delays of the ports count from the mean clock arrival at the
block's port registers. The chip must therefore balance its clock tree to
the block's insertion delay, at most 595 ps from the ``clk`` pin with about
540 ps planned, so that the chip's registers see the edge together with the
block's port registers. The Liberty views carry that insertion delay.

Both resets are active low and can be asserted at any time and for any
length, while their clocks run. Each is released inside the block through
its own synchronizer, and either can be applied alone. A core reset empties
the engine, and an APB reset leaves it running. After scan shifting, both
resets must be applied before functional use.

4 Power
=======

VDD and VSS bumps at 50 um pitch over the whole block alternate between the
rails. The block's M9 and M8 straps take power from them, and M8 and M9 over
the block carry power only. The block's share of the IR limit is 3% per rail
at 1.25 times the virus power, counted from the bumps, so the chip's drop up
to the bumps comes on top. The virus power is about 200 mW (estimate), 120 mW
of it in the SRAMs.

5 Scan
======

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]`` with
one ``scan_en``. Chains 0 to 34 are clocked by ``clk`` and chain 35 by
``pclk``. The slice chains hold 1,367 flops and chains 32 to 34 about 1,677. In ``shift`` mode
both clocks run at 10 ns. The SRAMs are disabled while ``scan_en`` is 1 and
are not on the chains, nor are the reset synchronizer flops.

6 Consumer Rules
================

The queue scheduler and the consumers must keep the rules of the Samsun-ORE Interface
Specification, section 12. Two of them matter most at chip level:

- A number granted before a core reset is never returned after it, because
  a stale number that has been granted again cannot be told apart.
- The beats of one completion arrive on one completion port, one after
  another, without another completion's beats between them.

7 Open Items
============

Nothing has been signed off yet. RTL freeze has not been declared and no
full layout exists. The delays and power figures above are estimates. The
following items are still to be shown on the final layout.

- Setup and hold in both modes at both corners, at each level and flat
  across the hierarchy
- Clock insertion delay, skew and the SLVT share at both levels
- Static IR drop under the virus at both levels
- The sustained throughput on the final netlist
- DRC and LVS of the merged layout

The covering test of DR-11, a corrupted pool pointer, is not yet written.
