==========================================
R14: PARITY_SLICES as a Metal-Only ECO
==========================================

1 Run
=====

R14 is the release run of release 1.2. It applied the ``PARITY_SLICES``
ECO (interface specification, section 10.5) to the routed top of release
1.1 and signed it off, on one host of 15 cores with eight threads for the
layout and ``-j 8`` for the sign-off command. The slices, the release
RTL, bench and scripts are those of release 1.1, and the build folder held
the release 1.1 databases as R13 built them. ``make eco-base`` found the
top's final DEF and netlist equal to R13's by their SHA-256 digests and
copied them as the ECO's start. The ECO script then ran on that copy in 40
seconds.

The runs are listed in the following table.

+-----+----------+-----------------------------------------------+------------------------------------------+
| Run | Commit   | Result                                        | Cause and fix                            |
+=====+==========+===============================================+==========================================+
| 1   | ecff75e  | ``ore_top_eco`` whole run with ``--record``:  | The slice's sign-off report in the build |
|     |          | 29 checks passed, levels failed               | folder came from an older run. The slice |
|     |          |                                               | was signed off again on its release      |
|     |          |                                               | layout (run 2).                          |
+-----+----------+-----------------------------------------------+------------------------------------------+
| 2   | ecff75e  | ``ore_slice`` with ``--release``: SIGNOFF     |                                          |
|     |          | PASS, 29 checks, record 17 of 17              |                                          |
+-----+----------+-----------------------------------------------+------------------------------------------+
| 3   | 08adaaa  | ``ore_top_eco`` with ``--release``: 30 checks | M1 had joined the frozen layers. Of the  |
|     |          | passed, frozen failed on M1 (133 changes)     | 133 changes the five printed are new V1  |
|     |          |                                               | vias, which the check counts with M1.    |
|     |          |                                               | M1 left the list again (29651c5).        |
+-----+----------+-----------------------------------------------+------------------------------------------+
| 4   | 29651c5  | ``ore_top_eco`` with ``--release``: SIGNOFF   |                                          |
|     |          | PASS, 31 checks, record 19 of 19              |                                          |
+-----+----------+-----------------------------------------------+------------------------------------------+

Between runs 1 and 3 the bench patch gained the cases of DR-49 and DR-50,
and the ECO script gained its guards and the report of the new paths. The
script's DEF, netlist and SPEF stayed byte for byte the same, so run 1
still stands for the ECO's layout. Runs 3 and 4 ran every check with the
release bars against the figures that run 1 recorded.

2 The Change
============

The register takes 82 spare cells in ten groups of the channel below the
spine, beside the two register blocks, as the following table gives. The
eight ``clk`` flops take the two flops of groups 22, 24, 26 and 28, the
five ``pclk`` flops of the held write data those of groups 23, 25 and 27.

+-------+-------+----------------------------+-------+----------------------------------------------+
| Group | Clock | Place (x, y in um)         | Cells | Use                                          |
+=======+=======+============================+=======+==============================================+
| 22    | clk   | 230.8 to 234.5, 136.1      | 13    | bits 0 and 1, index 4 decode                 |
+-------+-------+----------------------------+-------+----------------------------------------------+
| 23    | pclk  | 230.8 to 234.6, 128.0      | 9     | write data bits 3 and 4                      |
+-------+-------+----------------------------+-------+----------------------------------------------+
| 24    | clk   | 230.6 to 234.2, 119.9      | 16    | bits 2 and 3, pool select, clearing write    |
+-------+-------+----------------------------+-------+----------------------------------------------+
| 25    | pclk  | 230.8 to 234.3, 112.3      | 11    | write data bits 5 and 6                      |
+-------+-------+----------------------------+-------+----------------------------------------------+
| 26    | clk   | 231.0 to 234.1, 104.2      | 13    | bits 4 and 5, clear buffer                   |
+-------+-------+----------------------------+-------+----------------------------------------------+
| 27    | pclk  | 231.2 to 233.9, 96.1       | 4     | write data bit 7                             |
+-------+-------+----------------------------+-------+----------------------------------------------+
| 28    | clk   | 231.0 to 234.1, 88.0       | 12    | bits 6 and 7                                 |
+-------+-------+----------------------------+-------+----------------------------------------------+
| 29, 31| pclk  | 233.6, 81.0 and 64.8       | 2     | buffers of ``apb_pwdata`` for hold           |
+-------+-------+----------------------------+-------+----------------------------------------------+
| 34    | pclk  | 232.2 to 232.5, 22.1       | 2     | address term, so that 0x010 ends without     |
|       |       |                            |       | ``apb_pslverr``                              |
+-------+-------+----------------------------+-------+----------------------------------------------+

The ECO added and removed no cell and moved none, fill included, and each
spare flop stays on its own clock leaf and in its scan chain (chains of
1,286 to 1,371 flops, as in R13). It reconnected 92 cells, the 82 spares
and 10 release cells (the pool-select buffer ``rebuffer3982``, the
bad-address AO21 and the eight read-data gates of ``response_q[7:0]``),
and touched 136 nets, 69 of them new. The router rerouted 142 nets: the
62 touched nets that had wire, the 69 new ones, five touched nets that
had none, and six nets beside them that it moved aside (``_07381_``,
``_07382_``, ``_16791_``, ``net133``, ``net2046`` and ``net5110``). A
comparison of the two DEF files found exactly these 142 nets changed, and
none of the 190 nets with a non-default rule, the clock nets among them.

Wires and vias changed on M2 to M7 and V1 to V6. M1, M8, M9, V7 and V8
did not change, nor any base layer. The new V1 vias on the cells' pins
bring M1 landing shapes, so the sign-off's frozen check counts them with
M1 (run 3), but they lie inside the pins: the own check ``make
eco-layers`` found the merged M1 of the ECO's stream equal to that of the
release stream over the whole die (0 shapes differ, 3 minutes), and it
refuses M2, which changes (``make eco-layers-bad``). The wire of the touched nets on each
layer is given in the following table.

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

The rerouted wires are drawn in the following picture (``make
eco-image``, from the ECO's DEF), with the channel between slices 5 and 6
from the south edge up to the spine: M2 blue, M3 green, M4 ochre, M5 red, M6 violet and
M7 cyan, the spare gates used white and the spare flops used yellow, and
the slices' outlines grey.

.. image:: images/r14_eco_wires.png
   :width: 200

M6 and M7 change because eight of the tapped nets ran on M6 in release
1.1 and five of them on M7 (``net210`` and ``net211``, the address bits
behind their port buffers, ``net6155``, the hold of the held write data,
and the pool-select loads ``_16865_`` to ``_16913_``), and the router
reroutes a net whole once its pins change. A cap on the new routes would
therefore not spare a layer. Keeping a net's old wire and routing only the
branch was not tried (DR-44).

3 Timing Before and After
=========================

Slack at each mode and corner from the sign-off's timing of the whole
top is given in the following table, in ps, for release 1.1 (R13) and the
ECO (R14, run 1).

==========  =======  ========  ========  ========  ========
Mode        Corner   Setup     Setup     Hold      Hold
                     R13       R14       R13       R14
==========  =======  ========  ========  ========  ========
func        SS       +89.4     +89.3     +43.1     +42.9
func        TT       +238.6    +238.5    +25.6     +25.5
func        FF       +312.3    +313.3    +15.6     +15.5
shift       SS       +349.6    +322.3    +43.1     +42.9
shift       TT       +646.0    +628.4    +25.6     +25.5
shift       FF       +800.2    +784.8    +15.6     +15.5
==========  =======  ========  ========  ========  ========

The worst paths of the top did not change. Through the spare cells in use,
the ECO script's own timing (``eco_parity.rpt``) gives the worst setup of
+249.8 ps at SS, from ``u_apb_regs.index_q[2]`` through the new pool
select to ``u_core_regs.response_q[21]``, and the worst hold of +13.7 ps
at FF, from ``apb_pwdata[7]`` through ``spare_27_buf_0`` and
``spare_27_ao22_0`` to ``spare_27_sdfh_0``. Without the spare buffer that
path missed hold. Shift setup fell by up to 27 ps, since the rerouted scan
nets of the 13 spare flops are longer, and it keeps over 300 ps.

4 Sign-Off
==========

The ECO's configuration ``signoff/ore_top_eco.toml`` includes the top's
locked limits unchanged, and the lock check passed with it. Run 4, with
the release bars, ended as follows (build paths cut, notes shortened):

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 174 s
           note: netlist: frozen.except allows 92 changes
   PASS  slack        42 of 42 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  rtl          6 of 6 items passed, 497 s
   PASS  bench        16 of 16 items passed, 650 s
   PASS  coverage     3 of 3 items passed, 1291 s
   PASS  gatesim      24 of 24 items passed, 1435 s
   PASS  ir           2 of 2 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 2524 s
           note: survivor 7 (all): rtl/ore_apb_regs.sv:83: '~pready_q' stuck at 0 ...
           note: survivor 19 (all): ... u_slice1.g_bank[0].u_bank.read_request ...
   PASS  drc          3 of 3 items passed, 3507 s
           note: the deck ran on 313 of the die's 1564 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ore_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check compared the ECO's DEF with the release DEF: base layers,
placement, netlist (but the 92 cells excepted), ports, pins, pin order,
outline, clock tree and the layers M8, M9, V7 and V8 are unchanged. The
goals gave 0 cells added, 0 removed and 142 nets rerouted (at most 144).
Both equivalence checks proved all 466 outputs and the next state of all
5,122 registers, equiv against the ECO's synthesis and rtl against the
patched RTL. The bench, coverage (100% of lines and branches), mutant
(28 of 30, control 20 of 20) and netlist checks ran on the patched copy,
the netlist runs on the ECO's synthesis. The top's drop at the virus power
is 0.71% on VDD and 0.73% on VSS, its power 262.8 mW (R13: 0.71%, 0.73%,
263.0 mW). Antenna is not applicable, since the kit has no antenna rules.

The slice's own run 2 passed 29 checks with the release bars, as in R13,
so the levels check of the ECO found a passing slice report.

5 Own Checks and Proofs
=======================

The own checks and proofs of ``make signoff-eco`` passed on the ECO'd top,
and each bad input was refused, as printed (build paths cut, and the
verdicts of the proofs shortened to their outcome):

.. code-block:: text

   check-scan               PASS  slice 4 chains of 1371 to 1371 flops; top 36 chains of 1286 to 1371 flops; 72 of 72 clock gates open on scan_en
   check-flat-timing        PASS  worst setup 72.3 ps (SS func), worst hold 10.0 ps (FF func), flat over 8 slices
   check-clock              PASS  insertion/skew at SS slice 200/41 ps, top 483/42 ps, flat 483/78 ps (at most 595/100 ps)
   check-ir-sum             PASS  VDD 1.42%, VSS 1.25% at 1.25 times virus power, slice plus top (at most 3.0%)
   check-reset-x            PASS  12 control outputs unknown before reset and known from its last 8 cycles on, ECO netlist
   eco-gatesim: registers PASS
   eco-gatesim: parity_slices PASS
   eco-gatesim-bad: PASS, the bench failed on the bad netlist
   link 1 (equiv_synth): EQUIVALENT (exit 0)
   link 2 (equiv_final): EQUIVALENT (exit 0)
   equivalence: equiv_bad ended with exit 1, 1 passes
   PASS except: the 92 cells that the ECO rewired are those listed
   eco-guards-bad: PASS clock, eco: spare_22_sdfh_0 for u_core_regs.parity_slices_q[0] is not on a buffered clk leaf
   eco-guards-bad: PASS select, eco: pool-status select of index 4 is not unique
   eco-guards-bad: PASS reset, eco: core reset term has more than one buffered copy
   eco-guards-bad: PASS address, eco: bad-address term of apb_paddr[5:4] is not unique
   PASS layers: changed none; unchanged M1
   FAIL layers: frozen layers changed: M2; changed: M2     (bad input, refused)
   GDS final.gds: 50 layers, 0 reach past the die
   LEF ore_top.lef: 4302 rectangles, 0 past the outline

The scan check shifted all 36 chains through the ECO's netlist with the 13
spare flops now in use. The four-state reset check and the bench's two
register runs simulated the ECO's netlist with the routed slices. The own
proof runs in two links (the patched RTL against the ECO's synthesis,
which that synthesis's stages guide, in 8 s, and that netlist against the
ECO's netlist, in 14 s), since one proof from the RTL to the ECO's netlist
stays undecided. The check of the base refused a DEF with one line
changed, that of the exceptions a list without ``rebuffer3982``. The
ECO'd top's hand-off views are in ``build/handoff/ore_top_eco``. The own
checks that the ECO cannot change (SLVT share, utilization, virus power)
were not run on it.

6 Review
========

The change was reviewed once against the requirements, the plan and the
change alone. The 17 findings are DR-41 to DR-57 in the design review,
section 6. Five were serious: the own proof without a verdict, the whole
run and own checks not run, twelve masks changed, and the base not tied to
release 1.1.

7 Not Checked
=============

- One equivalence proof from the patched RTL to the ECO's netlist stays
  undecided, so the own proof is a chain of two decided proofs (DR-41).
- M6 and M7 change, since the router reroutes tapped nets whole. Keeping
  a net's old wire and routing only the new branch was not tried (DR-44).
- The kit has no antenna rules, so the new wires' antenna ratio is not
  judged (DR-52). ASAP7 has no LVS deck.
- The DRC deck ran on the 313 windows of 1,564 that the sign-off draws.
- The ECO script takes the roles of the AO32 and AND2 input pins from the
  release netlist without tracing them. The equivalence checks prove the
  result.
- ``make signoff`` was not run as one command. Its ECO parts ran one by
  one, and the release top was not signed off again, since its DEF and
  netlist are R13's by digest. ``make eco-function`` was not run apart from
  the sign-off, whose bench, coverage and mutant checks ran on the patched
  copy.
  R15 later ran ``make signoff`` whole, with the release bars, on a new
  host from an empty build folder (r15_new_host.rst).
- Two mutants of the top's draw survive, the same two as in R13, neither
  in the new logic.
