=========================
Samsun-ORE Release Notes
=========================

1 Releases
==========

Samsun-ORE is released as the hard block ``ore_top`` with its hardened slice
``ore_slice``. A release is named by its commit, because tags do not travel
with every clone. Where a clone carries them, the tags ``v1.0``, ``v1.1``,
``v1.2``, ``v1.3``, ``v2.0`` and ``v2.1`` point at the same commits, except
that ``v1.3``, ``v2.0`` and ``v2.1`` mark the commits that complete their
releases' records, after dc93eab, e557f21 and 4f21a71. The releases are
listed in the following table.

+---------+-----------+----------+----------------------------------------+-----------------------------------------+
| Release | Commit    | Run      | Verdict                                | Change                                  |
+=========+===========+==========+========================================+=========================================+
| 1.0     | 74f8822   | R12      | SIGNOFF PASS with ``--release``,       | first release                           |
|         |           |          | slice 29 checks, top 30                |                                         |
+---------+-----------+----------+----------------------------------------+-----------------------------------------+
| 1.1     | a5b38db   | R13      | SIGNOFF PASS with ``--release``,       | spare cells, decap fill, every shape    |
|         |           |          | slice 29 checks, top 30                | inside its outline                      |
+---------+-----------+----------+----------------------------------------+-----------------------------------------+
| 1.2     | 65a5aea   | R14, R15 | SIGNOFF PASS with ``--release`` of the | ``PARITY_SLICES`` as a metal-only ECO   |
|         |           |          | ECO'd top, 31 checks                   | on the routed top of release 1.1        |
+---------+-----------+----------+----------------------------------------+-----------------------------------------+
| 1.3     | dc93eab   | R16      | SIGNOFF PASS with ``--release``,       | ``PARITY_SLICES`` in the base, spare    |
|         |           |          | slice 29 checks, top 30                | groups in the slices' SRAM channels,    |
|         |           |          |                                        | bench at 1.0 to 1.25 ns                 |
+---------+-----------+----------+----------------------------------------+-----------------------------------------+
| 2.0     | e557f21   | R17      | SIGNOFF PASS with ``--release`` of all | 1 GHz grade from the same layout, both  |
|         |           |          | four configurations, slices 29 checks, | grades signed off                       |
|         |           |          | tops 30                                |                                         |
+---------+-----------+----------+----------------------------------------+-----------------------------------------+
| 2.1     | 4f21a71   | R18      | SIGNOFF PASS with ``--release`` of all | the APB slave takes its reset at a      |
|         |           |          | four configurations, slices 29 checks, | ``pclk`` edge                           |
|         |           |          | tops 30                                |                                         |
+---------+-----------+----------+----------------------------------------+-----------------------------------------+

A release is rebuilt from an empty build folder by checking out its commit
and running the make targets of that commit, as each section gives. The
main sign-off figures of the releases are given in the following table, in
ps at SS for setup and at FF for hold.

==============================  ===============  ===============  ==================  ===============  ==================  ==================
Figure                          1.0 (R12)        1.1 (R13)        1.2 (R14)           1.3 (R16)        2.0 (R17), 800 MHz  2.1 (R18), 800 MHz
==============================  ===============  ===============  ==================  ===============  ==================  ==================
Slice setup, hold               +125.5, +8.7     +124.5, +9.2     as release 1.1      +178.5, +10.1    +192.7, +8.5        +192.7, +8.5
Top setup, hold                 +57.1, +8.6      +89.4, +15.6     +89.3, +15.5        +98.3, +16.5     +142.1, +16.9       +141.8, +16.5
Slice IR, VDD and VSS           0.42%, 0.26%     0.43%, 0.27%     as release 1.1      0.50%, 0.33%     0.45%, 0.24%        0.45%, 0.24%
Top IR, VDD and VSS             0.84%, 0.72%     0.71%, 0.73%     0.71%, 0.73%        0.70%, 0.73%     0.68%, 0.73%        0.70%, 0.73%
Spare cells, slice and top      none             138, 805         138, 805 (82 used)  264, 805         264, 805            264, 805
==============================  ===============  ===============  ==================  ===============  ==================  ==================

2 Release 1.0
=============

Release 1.0 is commit 74f8822. Its RTL, testbench, constraints, flow and
checks are those of commit 167c140, which the release run R12 rebuilt from
a clean checkout with ``make signoff SIGNOFF_ARGS=--record`` (88 min). The
sign-off command passed ``ore_slice`` (28 checks) and ``ore_top`` (29
checks) in whole runs, and every own check passed and failed on its bad
input. ``signoff run --release`` then passed both levels on that build
(slice 29 checks, top 30, record included), with nothing open. The commits
between 167c140 and 74f8822 add the run records, the documents and the
Murphi model. Of these, only the interface specification is read by a
sign-off check (design), which passed again with the lock check on the
released commit.

Release 1.0 is rebuilt with ``git checkout 74f8822`` and ``make signoff
SIGNOFF_ARGS=--release``. The commit also has the targets ``slice-final``,
``top-final``, ``handoff``, ``checks``, ``checks-bad``, ``model``,
``doc-images`` and ``test``. R12 ran ``make signoff`` with ``--record`` on
commit 167c140 and the release runs level by level. The release target
was not run as one command on 74f8822.

3 Release 1.1
=============

3.1 Change
----------

Release 1.1 is commit a5b38db. Its layouts come from the flow,
constraints and checks of commit d3d5016, which the release run R13
rebuilt from a clean checkout and signed off at both levels. Its own
checks are those of commit 174cffb, which differs from d3d5016 only in
mending the flat timing check. The RTL and the testbench are those of
release 1.0. Release 1.1 closed the following:

- spare cells at both levels, 138 in each slice and 805 at the top,
- decap fill,
- every shape of both levels' GDS and LEF inside its outline, which the
  floorplan check holds,
- the top's two surviving mutants, traced,
- the shift constraints' comment on the clock lead, and the layout
  pictures.

3.2 Verdict
-----------

R13 took three tries. The first two were stopped by an unbuffered ``rst_n``
port at the top, mended by a buffer of its own (9d5907c) kept by
dont_touch (d3d5016). The sign-off command passed ``ore_slice`` in a whole
run (28 checks) and with ``--release`` (29 checks), and ``ore_top`` with
``--release`` (30 checks, levels and goals included). Every own check
passed and failed on its bad input, and the list of open items was empty. The
test suite passed on commit 8b4670f in 15 min 49 s.

The specification's exit criteria were met as the following table gives
(R13).

+---------------------------+-----------------------------------------------------------------+
| Criterion                 | Evidence                                                        |
+===========================+=================================================================+
| IR within the limit under | 1.43% on VDD and 1.25% on VSS at 1.25 times the virus power     |
| the virus                 | against 3%, and the sign-off's ir check passed at both levels   |
+---------------------------+-----------------------------------------------------------------+
| Setup and hold clean in   | the sign-off's slack check passed in ``func`` and ``shift`` at  |
| both modes                | SS, TT and FF at both levels on the final layouts               |
+---------------------------+-----------------------------------------------------------------+
| Sustained throughput      | 4.000 completions and 4.000 releases a cycle, and the           |
|                           | sign-off's gatesim check passed on the final netlists of both   |
|                           | levels from four start states                                   |
+---------------------------+-----------------------------------------------------------------+
| Clock insertion, skew and | insertion at most 483 ps against 595, skew at most 78 ps        |
| SLVT share                | against 100 with the SRAM clock pins counted, SLVT 2.3% and     |
|                           | 0.6% against 35% (own checks)                                   |
+---------------------------+-----------------------------------------------------------------+

The hot spots before and after the grid fixes are mapped in the run record
R11, and those of the releases in R12 and R13.

3.3 Rebuild
-----------

Release 1.1 is rebuilt with ``git checkout a5b38db`` and ``make signoff
SIGNOFF_ARGS=--release``, which also runs the outline check of both
levels. The other targets are those of release 1.0. R15 rebuilt release
1.1's levels as part of release 1.2's rebuild (section 4.7), and the top's
final DEF and netlist were equal to R13's by their SHA-256 digests.

4 Release 1.2
=============

4.1 Change
----------

Release 1.2 is commit 65a5aea. It adds the register ``PARITY_SLICES`` at
0x010 (interface specification, section 10.5), in which bit s is set when
slice s reads a word with a parity error. Releases 1.0 and 1.1 left 0x010
unmapped, and release 1.2 added the register as a metal-only change on the
layout of release 1.1. The released RTL, bench, scripts and both levels'
layouts stayed those of release 1.1. The change was kept as two patches
that apply to a copy of the project, listed in the following table.

=============================  ==========================  ====================================================
Patch                          Files                       Change
=============================  ==========================  ====================================================
``parity_slices_rtl.patch``    ``rtl/ore_core_regs.sv``,   register and read-back in the core block, held write
                               ``rtl/ore_apb_regs.sv``,    data widened from 3 to 8 bits, 0x010 taken into the
                               ``rtl/ore_top.sv``          address decode
``parity_slices_tb.patch``     ``tb/ore_top_tb.sv``,       register in the reference model, its checks in the
                               ``model/ore_ref_model.sv``  ``registers`` run, a run of its own
                                                           (``+test=parity_slices``)
=============================  ==========================  ====================================================

The slices, the constraints and ``design.json`` did not change. The
per-slice parity events already reached the core register block as the
pulses that feed ``PARITY_ERRORS``. The bench runs check the register's
reset, clear and hold, also across writes to ``POOL_STATUS_4`` (index 12)
and ``FRAG_RESERVE``, an error that meets a clearing write, errors of four
slices in one cycle, and the core and APB resets.

4.2 Spares Used
---------------

The added logic was synthesized alone with only the spare cell types
allowed, and placed on the spare groups beside the two register blocks.
Its size is given in the following table.

======  ===============  ======================  ====================================  ======
Clock   Block            Flops                   Gates                                 Groups
======  ===============  ======================  ====================================  ======
clk     ``u_core_regs``  8, ``parity_slices_q``  46: 19 INV, 16 OAI21, 8 AOI21,        5
                                                 2 NAND2, 1 NOR2
pclk    ``u_apb_regs``   5, ``wdata_q[7:3]``     15: 6 INV, 5 AO22, 3 NOR2, 1 OAI21    3
======  ===============  ======================  ====================================  ======

Placed, the logic takes 69 gates and 13 flops, 82 spare cells in ten
groups of the channel below the spine (22 to 29, 31 and 34). The remapping
to the group mix adds inverters and splits complex gates. The write data
ports reach the new flops through spare buffers, because the direct path
misses hold at the fast corner. The ECO reconnected 10 release cells
besides (the pool-select buffer ``rebuffer3982``, the bad-address AO21 and
the eight read-data gates of ``response_q[7:0]``). It added, removed and
moved no cell, fill included, and each spare flop stayed on its own clock
leaf and in its scan chain. No slice spare was used. The ECO notes at
commit 65a5aea give the register bit of each spare flop and every net
tapped or broken, with how the script finds it.

4.3 Layout
----------

The ECO script ran on the final top of release 1.1 as R13 built it. Its
base was pinned by the SHA-256 digests of R13's ``final.def`` and
``final.v``, and a DEF with one line changed was refused. The script finds
every net from the registers, ports and decode cells that give it its
meaning, never by a repair name, and it stops on a net that is not unique
or a spare flop not on its register's clock. Each of its four guards
stopped it on a release top with one seeded fault.

The ECO touched 136 nets, 69 of them new, and the router rerouted 142: the
62 touched nets that had wire, the 69 new ones, five touched nets without
wire and six nets beside them that it moved aside. Wires and vias changed
on M2 to M7 and V1 to V6. M1, M8, M9, V7, V8 and the base layers did not
change. The wire of the touched nets on each layer is given in the
following table, in um for the metals and in vias for the cuts.

=======  ========  ========
Layer    R13       R14
=======  ========  ========
M2       145.8     188.6
M3       242.6     584.7
M4       34.4      142.9
M5       271.0     911.6
M6       3.0       30.3
M7       142.4     603.0
V1       527       596
V2       460       623
V3       87        267
V4       41        135
V5       26        78
V6       14        50
=======  ========  ========

M6 and M7 change because eight of the tapped nets ran on M6 in release 1.1
and five of them on M7, and the router reroutes a net whole once its pins
change. The rerouted wires are drawn by layer in the following picture
(R14), in the channel between slices 5 and 6 from the south edge up to the
spine, with the spare gates used white and the spare flops used yellow.

.. image:: ../runs/images/r14_eco_wires.png
   :width: 200

Sign-off gave setup +89.3 ps at SS and hold +15.5 ps at FF for the ECO'd
top, against +89.4 and +15.6 ps for release 1.1 (R14). Through the spares
in use, the worst hold is +13.7 ps at FF, from ``apb_pwdata[7]`` through a
spare buffer to ``spare_27_sdfh_0``.

4.4 Sign-Off and Proof
----------------------

The ECO's sign-off configuration included the top's locked limits
unchanged and held the ECO'd top against the release top with the frozen
table and goals given in the following table.

=====================  ===============================================================
Item                   Held
=====================  ===============================================================
Kept                   base layers, placement, netlist, ports, pins, pin order,
                       outline, clock tree
Layers                 M8, M9, V7, V8
Excepted cells         92, the 82 spares used and the 10 release cells reconnected
Cells added, removed   at most 0 each
Nets rerouted          at most 144
=====================  ===============================================================

M1 is not in the table, because the frozen check counts the landing shapes
of the new V1 vias with M1. The own layer check compared the merged M1 of
the ECO's stream with the release stream over the whole die instead and
found it unchanged, and it refused M2, which changes.

``signoff run --release`` passed the ECO'd top with 31 checks, among them
frozen, goals (0 cells added or removed, 142 nets rerouted), equiv and
rtl, slack in ``func`` and ``shift`` at SS, TT and FF, DRC on 313 of 1,564
windows, and bench, coverage and mutants on the patched copy (R14).

One equivalence proof from the patched RTL to the ECO's netlist does not
decide, so the own proof runs as a chain of two proofs, each of which must
end equivalent. The links are given in the following table (R14).

====  ======================  ============================  ======  ==========
Link  Reference               Netlist                       Time    Verdict
====  ======================  ============================  ======  ==========
1     patched RTL             ECO's synthesis               8 s     equivalent
2     ECO's synthesis         ECO's netlist, spare flops    14 s    equivalent
                              renamed to their registers
====  ======================  ============================  ======  ==========

Link 2 reported a difference on a netlist in which bit 0 of
``PARITY_SLICES`` takes the parity pulse of slice 1. The patched bench's
register runs passed on the ECO's netlist with the routed slices and
failed on a netlist in which bit 0 never loads. The own checks on the
ECO'd top passed: scan shift through all 36 chains, flat timing +72.3 ps
setup and +10.0 ps hold, flat insertion 483 ps and skew 78 ps, IR sum
1.42% on VDD and 1.25% on VSS, and the four-state reset check. The change
was reviewed once (design review, section 6, DR-41 to DR-57).

4.5 Open
--------

The following stayed open in release 1.2:

- M6 and M7 change, because the router reroutes tapped nets whole.
- The kit has no antenna rules, so the new wires' antenna ratio is not
  judged.
- The own proof is a chain of two proofs, not one.
- The script takes the roles of the AO32 and AND2 input pins from the
  release netlist without tracing them. The equivalence checks prove the
  result.

4.6 Verdict
-----------

R14 took four sign-off runs. The first, a whole run, failed its levels
check on a stale slice report, and the slice was signed off again with the
release bars (29 checks). The third failed the frozen check on M1, which
then left the frozen layers. The fourth passed the ECO'd top with the
release bars (31 checks, record 19 of 19). The test suite, with the ECO
configuration's lock, design and bench checks on the patched copy, passed
on commit cc43ab6 in 18 min 54 s (R14).

R15 ran ``make signoff SIGNOFF_ARGS=--release`` as one command on commit
65a5aea, on a new host from an empty build folder. It ended with exit
status 0 after 133 minutes. It rebuilt release 1.1's levels and signed
them off (slice 29 checks, top 30), ran every own check and its bad input,
and built the ECO again with R14's figures and signed it off (31 checks).
The test suite passed on 65a5aea in 17 min 53 s.

4.7 Rebuild
-----------

Release 1.2 is rebuilt with ``git checkout 65a5aea`` and ``make signoff
SIGNOFF_ARGS=--release``, as R15 ran it. The command builds release 1.1's
levels, checks the top against R13's digests, applies the ECO and signs
off all three. The ECO's targets of that commit are given in the following
table.

=======================  ==============================================================
Target                   What it does
=======================  ==============================================================
``make eco-src``         patched copy of the project in ``build/eco/src``
``make top-eco-parity``  the ECO on the routed top of release 1.1, into
                         ``build/ore_top_eco``
``make eco-handoff``     the ECO'd top's views in ``build/handoff/ore_top_eco``, with
                         the same names as those of release 1.1
``make signoff-eco``     the ECO's views, sign-off, own layer check, proof, patched
                         bench on its netlist and own checks, each with its bad input
``make eco-image``       the picture of the rerouted wires
``make test``            the test suite, with the ECO configuration's checks
=======================  ==============================================================

The ECO notes of that commit are read with ``git show
65a5aea:eco/README.rst``.

5 Release 1.3
=============

Release 1.3 prepares the base layers for the next tapeout and is built
from commit dc93eab. R16 rebuilt both levels from it on a clean clone and
signed them off with the release bars (``runs/r16_release_1_3.rst``).

5.1 Change
----------

The changes are listed in the following table, each with its commit.

+-----------+--------------------------------------------------------------+
| Commit    | Change                                                       |
+===========+==============================================================+
| 9819ad1   | ``PARITY_SLICES`` in the RTL, model and bench, from release  |
|           | 1.2's two patches applied without change. The top takes it   |
|           | as ordinary logic (8 ``clk`` flops, 5 more held write-data   |
|           | flops on ``pclk``), and no spare is used.                    |
+-----------+--------------------------------------------------------------+
| aee17a1,  | The ECO stream leaves main: patches, ECO script, layer and   |
| 41adbd9   | picture scripts, sign-off configuration, make targets and    |
|           | its part of the test suite. Its rows in ``runs/signoff.csv`` |
|           | are those of commit 65a5aea.                                 |
+-----------+--------------------------------------------------------------+
| b5307eb   | One definition of the spare-name pattern and of the cell     |
|           | and area figures (``flow/common/area.tcl``). Slice cell      |
|           | counts leave out the taps, as the top's did.                 |
+-----------+--------------------------------------------------------------+
| 95ae9a0   | Two spare groups in each of the slice's SRAM channels,       |
|           | members of the channel's fence, with gates and ties and no   |
|           | flops.                                                       |
+-----------+--------------------------------------------------------------+
| cfa108d,  | The bench's windows follow the ratio of the clock periods,   |
| 1b2fb77   | runs may name several tests, one run stays at 1.0 ns, and a  |
|           | clearing write of the other bits meets a parity error.       |
+-----------+--------------------------------------------------------------+
| 6fd304d   | The slice's global route repairs the limits again after the  |
|           | hold repair, which keeps the ECO stage at 15 s.              |
+-----------+--------------------------------------------------------------+
| 8520777   | The top keeps its reset port buffers by dont_touch in every  |
|           | case.                                                        |
+-----------+--------------------------------------------------------------+

5.2 Verdict
-----------

``signoff run --release`` passed ``ore_slice`` (29 checks, record 17 of
17) and ``ore_top`` (30 checks, record 19 of 19), and the slice's whole run
with ``--record`` passed (28 checks). Every own check passed and refused
its bad input. The test suite passed through ``.ci/run`` in 18 min 59 s on
commit 6fd304d and in 18 min 18 s on d3ffc0c, each while R16 shared the
host.

5.3 Rebuild
-----------

Check out dc93eab or a later commit of release 1.3's records and run
``make signoff``, then ``signoff run --release`` at each level. The
figures of R16 are recorded in ``runs/signoff.csv``.

6 Release 2.0
=============

Release 2.0 adds a 1 GHz grade of the block for the next chip and is built
from commit e557f21. One layout of each level, built with the 1 GHz
constraints in the outline, pins, bumps and supply grid of release 1.x,
is signed off at both grades. R17 rebuilt both levels on a clean clone and
signed them off with the release bars (``runs/r17_release_2_0.rst``).

6.1 Change
----------

The changes are listed in the following table, each with its commit.

+-----------+--------------------------------------------------------------+
| Commit    | Change                                                       |
+===========+==============================================================+
| 9d291b8   | The 1 GHz limits beside the 800 MHz ones, and ``tb/pending`` |
|           | as the one list of open items.                               |
+-----------+--------------------------------------------------------------+
| a9332a8   | ``constraints/ore_grade.tcl`` gives each grade's period and  |
|           | port budgets, and every mode's constraints of both levels    |
|           | derive from it. Four sign-off configurations, the 1 GHz      |
|           | design descriptions, and a part shared by both grades.       |
+-----------+--------------------------------------------------------------+
| 08e5719   | The layouts are built for the 1 GHz grade, and the hand-off  |
|           | carries the constraints of both grades.                      |
+-----------+--------------------------------------------------------------+
| 1293b2b   | SRAM clock buffers chosen at both corners, synthesis in LVT  |
|           | and RVT, both grades of a level judged side by side.         |
+-----------+--------------------------------------------------------------+
| f0c7fc4,  | Own checks at both grades: flat timing, IR sum and virus     |
| 0326f11,  | against sustained power at each grade.                       |
| e831272   |                                                              |
+-----------+--------------------------------------------------------------+
| 282796c   | The top's ``seq_gnt_ready`` port buffer fixed as an LVT      |
|           | buffer, the scan port buffers ``BUFx12f`` in LVT, and the    |
|           | hand-off constraints named by grade.                         |
+-----------+--------------------------------------------------------------+
| e557f21   | Fixes after review: the grade passed to each stage instead   |
|           | of exported, globals in the grade file, streams without      |
|           | record dates. The rebuilt layouts equal those of 282796c.    |
+-----------+--------------------------------------------------------------+

The RTL, the testbench and the reference model are those of release 1.3.
The bench and the model were locked for the grade's work and are unchanged.

6.2 Verdict
-----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone passed
``ore_slice`` and ``ore_slice_1ghz`` (28 checks each) and ``ore_top``
(29). Its run of ``ore_top_1ghz`` failed one check, whose router run was
stopped by the kernel for want of memory while the test suite shared the
host, and the whole run again passed (29 checks). Every own check passed,
at both grades where a grade applies, and refused its bad input.
``signoff run --release`` passed ``ore_slice`` and ``ore_slice_1ghz`` (29
checks each, record 17 of 17), and ``ore_top`` and ``ore_top_1ghz`` (30
checks each, record 19 of 19). The test suite passed through ``.ci/run``
in 17 min 12 s on commit 68c3bdf.

6.3 Rebuild
-----------

Check out e557f21 or a later commit of release 2.0's records and run
``make signoff``, then ``signoff run --release`` for each of the four
configurations, the slices' with an ``--out`` folder of their own. The
figures of R17 are recorded in ``runs/signoff.csv``. Release 1.3 stays
buildable and signed off from dc93eab, with the make targets of that
commit.

7 Release 2.1
=============

Release 2.1 moves the APB slave's reset to a ``pclk`` edge and is built
from commit 4f21a71. A fall of ``presetn`` just before the edge that
samples a setup phase could reach some registers of the APB slave at that
edge and others one edge later, so that a write could reach the core side
with part of its index or data cleared. R18 rebuilt both levels on a clean
clone and signed them off at both grades with the release bars
(``runs/r18_apb_reset.rst``).

7.1 Change
----------

The changes are listed in the following table, each with its commit.

+-----------+--------------------------------------------------------------+
| Commit    | Change                                                       |
+===========+==============================================================+
| 7cd7f35   | The APB reset synchronizer's second flop takes the assertion |
|           | at a ``pclk`` edge (``CLOCKED_ASSERT``), so every register   |
|           | of the APB slave takes the reset at the edge after. The      |
|           | release stays at the second edge after ``presetn`` rises.    |
+-----------+--------------------------------------------------------------+
| a48f635   | A second synchronizer of ``presetn``, asserted at once,      |
|           | masks ``apb_pready`` and ``apb_pslverr`` from the fall, and  |
|           | no register takes it.                                        |
+-----------+--------------------------------------------------------------+
| 26999db,  | Own check ``check-apb-reset``, a simulation of the RTL in    |
| 4f21a71   | which ``presetn`` falls at every point of a ``pclk`` cycle   |
|           | while accesses start, with three bad inputs. It runs in      |
|           | ``make checks`` and in the test suite.                       |
+-----------+--------------------------------------------------------------+
| 2a2620a,  | Comments of the top's crossing bounds. Timing is unchanged.  |
| 2fcc122   |                                                              |
+-----------+--------------------------------------------------------------+

The slice, the testbench and the reference model are those of release 2.0.
The interface specification, section 9.3, gives the edge at which the APB
slave takes the reset.

7.2 Verdict
-----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone passed
``ore_slice`` and ``ore_slice_1ghz`` (28 checks each) and ``ore_top`` and
``ore_top_1ghz`` (29 checks each) in 64 min. Every own check passed, at
both grades where a grade applies, and refused its bad input. ``signoff
run --release`` passed ``ore_slice`` and ``ore_slice_1ghz`` (29 checks
each, record 17 of 17), and ``ore_top`` and ``ore_top_1ghz`` (30 checks
each, record 19 of 19). The test suite passed through ``.ci/run`` in 11
min 8 s on commit c67f7a8.

7.3 Rebuild
-----------

Check out 4f21a71 or a later commit of release 2.1's records and run
``make signoff``, then ``signoff run --release`` for each of the four
configurations, the slices' with an ``--out`` folder of their own. The
figures of R18 are recorded in ``runs/signoff.csv``. Release 2.0 stays
buildable and signed off from e557f21, with the make targets of that
commit.
