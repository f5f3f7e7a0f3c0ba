PARITY_SLICES ECO
=================

The ECO adds the register ``PARITY_SLICES`` at 0x010 to the routed top as a
metal-only change, built from spare cells beside the two register blocks.
Bit s is set when slice s reads a word with a parity error and is cleared by
writing 1 to it. The register is specified in the interface specification,
section 10.5. The released RTL, testbench and scripts stay as they are, and
the change is kept as two patches that apply to a copy of the project.

1 Patches
---------

The patches and what they change are listed in the following table.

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

The slices, the constraints and ``design.json`` do not change. The per-slice
parity events already reach the core register block as
``stat_parity_error[7:0]``, registered there as ``parity_pulse_q``, the
pulses that feed ``PARITY_ERRORS``. The bench already has the twelve runs
that sign-off allows, so the new checks run inside ``+test=registers``.

2 Applying
----------

The main ``Makefile`` takes the targets with the line
``-include eco/eco.mk``. ``make eco-src`` copies the project, without
``build/`` and ``.git``, to ``build/eco/src`` and applies both patches there
with ``patch -p1 --forward --fuzz=0``. The copy is made anew whenever the
content of a patch or a source file changes, as the stamp of the flow's
stages records it. The same step writes ``build/eco/design.json``, the
design description with every path moved into the copy, which the ECO's
sign-off reads.

3 Checks
--------

``make eco-function`` runs the sign-off command's design, bench, coverage
and mutant checks in the patched copy, with the report in
``build/signoff/eco_function``. ``SIGNOFF_CORES`` sets its threads. For a
single run, the simulator takes the bench's file list ``tb/ore_top_tb.f``
in ``build/eco/src`` with ``+test=registers`` or ``+test=parity_slices``.
The tools are named in the document Tools, section 2.

Both runs check the register's reset, clear and hold, also across writes
to ``POOL_STATUS_4`` (index 12) and ``FRAG_RESERVE``, an error that meets a
clearing write, and the core and APB resets. Bad words of four slices are
read in one cycle and must set four bits and add 4 to ``PARITY_ERRORS``.
The bench shows that they fall in one cycle by moving them across a clear
of the counter, which then keeps 0 or 4 of them and never a number between.
A bad word is also read while ``presetn`` is low, and its release is seen
inside that reset.

``make eco-equiv`` proves the ECO's netlist equal to the patched RTL in two
links, each a proof of its own that must end equivalent. In both links the
slices are black boxes compared at their pins, ``scan_en`` is held at 0,
``scan_out`` is taken off, and the run starts with ``rst_n`` and
``presetn`` low for four clocks. Registers are free, not paired one to one,
so each power-up of the later netlist must act as some power-up of the
earlier design once the reset has run. Clock gates count as enables, and
glitches and clock crossings are left to sign-off. The links are given in
the following table, with the run times on four threads.

====  ======================  ================================  =========================  ======  ==========
Link  Reference               Netlist                           Guide                      Time    Verdict
====  ======================  ================================  =========================  ======  ==========
1     patched RTL, slices     ``build/eco/synth.v``             stages of that synthesis   8 s     equivalent
      left out
2     ``build/eco/synth.v``   ``build/ore_top_eco/final.v``,    none                       10 s    equivalent
                              spare flops renamed
====  ======================  ================================  =========================  ======  ==========

Each link may take 900 s and 12 GB, and an undecided link fails the target.
The chain is needed because a single proof of the ECO netlist against the
RTL does not decide. Its guide is the stages of a synthesis in which
``wdata_q[7:3]`` sit behind the held-data clock gate, while the ECO loads
these bits through spare gates on a free ``pclk`` leaf, and the guide
cannot lead from one form to the other. ``build/ore_top_eco/equiv_net.v``
is the copy of the ECO netlist in which the thirteen spare flops carry the
instance names of their registers in ``build/eco/synth/registers.tsv``.
Only names change in it.

``make eco-equiv-bad`` runs link 2 on a copy of that netlist in which the
set term of ``PARITY_SLICES`` bit 0 (``spare_22_aoi21_0``) takes the parity
pulse of slice 1. It passes only when the checker reports a difference.
An undecided answer fails it too.

``make eco-layers`` compares the merged M1 of the ECO's stream with that
of the release stream over the whole die and fails on any difference,
since the sign-off's frozen check counts the landing shapes of the new V1
vias with M1. ``make eco-layers-bad`` shows it refusing M2, which the ECO
changes.

``make eco-gatesim`` runs ``+test=registers`` and ``+test=parity_slices``
of the patched bench on the ECO's netlist with the routed slices, in four
states from an unknown start and without delays, because the sign-off's
netlist runs take the ECO's synthesis and none of its spare cells. ``make
eco-gatesim-bad`` runs them on a copy in which bit 0 never loads and passes
only when the bench fails. ``make eco-checks`` runs the own checks of scan
shift, flat timing, clock insertion and skew, IR sum and the four-state
reset on the ECO'd top, with the results in ``build/checks_eco``.

4 Logic
-------

The added logic was synthesized alone, with only the spare cell types
allowed. Its size and the spare groups that it takes are given in the
following table. A group holds one OAI21 and one AO22, so the gates are
remapped to NAND2, NOR2 and AOI22 forms when they are placed, and the
group count follows from that mix.

======  ===============  ======================  ====================================  ======
Clock   Block            Flops                   Gates                                 Groups
======  ===============  ======================  ====================================  ======
clk     ``u_core_regs``  8, ``parity_slices_q``  46: 19 INV, 16 OAI21, 8 AOI21,        5
                                                 2 NAND2, 1 NOR2
pclk    ``u_apb_regs``   5, ``wdata_q[7:3]``     15: 6 INV, 5 AO22, 3 NOR2, 1 OAI21    3
======  ===============  ======================  ====================================  ======

Placed, the logic takes 69 gates (21 INV, 15 NAND2, 8 AOI21, 7 AO22, 5 BUF,
5 NOR2, 4 OAI21, 4 OAI22) and the 13 flops, 82 cells in ten groups. The
remapping to the group mix adds inverters and splits complex gates, and
the five buffers are the hold buffers of the write data ports and the
far copy of the clear.

The nets that the change taps or breaks are listed in the following table.

+-----------------------------------+-------+------------------------------------------------------+
| Net                               | Clock | Change                                               |
+===================================+=======+======================================================+
| ``parity_pulse_q[7:0]``           | clk   | tapped, sets the bits                                |
+-----------------------------------+-------+------------------------------------------------------+
| core reset term (``in_reset``     | clk   | tapped, clears the bits                              |
| inverted)                         |       |                                                      |
+-----------------------------------+-------+------------------------------------------------------+
| write strobe (``write_q`` and     | clk   | tapped, gives the clear with the index 4 decode      |
| access)                           |       |                                                      |
+-----------------------------------+-------+------------------------------------------------------+
| ``index_q[3:0]`` decode terms     | clk   | tapped, index 4 select                               |
+-----------------------------------+-------+------------------------------------------------------+
| ``wdata_q[7:0]``                  | clk   | routed to the core block as held data                |
+-----------------------------------+-------+------------------------------------------------------+
| D pins of ``response_q[7:0]``     | clk   | broken, read data ORed with the register             |
+-----------------------------------+-------+------------------------------------------------------+
| pool-status select of slice 4     | clk   | broken, ANDed with ``index_q[3]``, so that bits      |
| (``index_q[2:0]`` = 4)            |       | [31:8] of 0x010 read 0                               |
+-----------------------------------+-------+------------------------------------------------------+
| ``apb_pwdata[7:3]``, load enable  | pclk  | tapped for ``wdata_q[7:3]``                          |
| of ``wdata_q``                    |       |                                                      |
+-----------------------------------+-------+------------------------------------------------------+
| address term ``apb_paddr[5:4]`` = | pclk  | broken, ANDed with ``apb_paddr[3:2]`` not 0, so that |
| 01                                |       | 0x010 ends without ``apb_pslverr``                   |
+-----------------------------------+-------+------------------------------------------------------+
| clock leaves                      | both  | unchanged: the spare flops stay on the ``clk`` and   |
|                                   |       | ``pclk`` leaves of their groups                      |
+-----------------------------------+-------+------------------------------------------------------+

5 Layout
--------

``make top-eco-parity`` applies the change to a copy of the routed top of
release 1.1 (``build/eco/release_1.1/final.odb``) with
``flow/top/eco_parity.tcl`` and writes ``build/ore_top_eco``. Only wires
and vias change: every cell, fill included, keeps its master and place,
and the script stops if one does not. The spare cells are reconnected, the
wires of every net whose pins changed are destroyed, and the global and
detailed routes are made again for those nets. The kit's technology LEF
holds no antenna rules, so no antenna ratio is judged. ``eco_parity.rpt``
lists the spares, the cells reconnected, the nets, the wire on each layer
before and after, and the worst setup and hold through the spares in use.

The base is the final top of release 1.1 as the release run R13 built it,
with its own ``rst_n`` port buffer (``rst_n_port_buffer6127``). ``make
eco-base`` checks the SHA-256 digests of the top's ``final.def`` and
``final.v`` against ``release_1.1.sha256``, written from R13's files, and
stops on a mismatch. It then copies ``final.odb``, ``final.def`` and
``final.v`` and never runs a stage of the top, so the ECO starts from
exactly the released files. ``make eco-base-bad`` shows the check refusing
a DEF with one line changed.

The script finds every net that it taps or breaks from the registers,
ports and decode cells that give the net its meaning, and never by the
name that timing repair gave it, because a rebuild of the layout renames
repair nets and buffers. It walks through repair buffers and hold cells,
and it stops when a net is not found as described or is not unique. The
nets are found as the following table gives, with their names in the
current base.

+----------------------------------+-------------------------------------------------+------------------------------+
| Net                              | Found as                                        | Net in the base              |
+==================================+=================================================+==============================+
| ``parity_pulse_q[7:0]``          | QN of ``u_core_regs.parity_pulse_q[7:0]``       | ``_04843_`` to ``_04850_``   |
| (inverted)                       |                                                 |                              |
+----------------------------------+-------------------------------------------------+------------------------------+
| core reset term                  | inverter behind the AND2 on the QN of           | ``_07246_``, ``net2819``     |
|                                  | ``u_core_regs.reset_q``, its buffered copy for  |                              |
|                                  | bits 4 to 7                                     |                              |
+----------------------------------+-------------------------------------------------+------------------------------+
| write strobe                     | AND2 on the inverted QN of                      | ``_07841_``                  |
|                                  | ``u_apb_regs.write_q``                          |                              |
+----------------------------------+-------------------------------------------------+------------------------------+
| ``index_q[3]``                   | QN of ``u_apb_regs.index_q[3]`` and its         | ``_04763_``, ``_07834_``     |
|                                  | inverter                                        |                              |
+----------------------------------+-------------------------------------------------+------------------------------+
| pool-status select of slice 4    | AND3 of the QN of ``index_q[0]`` and            | ``_16855_``, load            |
|                                  | ``index_q[1]`` and ``index_q[2]`` inverted,     | ``rebuffer3982/A``           |
|                                  | every load moved to the new select              |                              |
+----------------------------------+-------------------------------------------------+------------------------------+
| ``wdata_q[2:0]``                 | QN of ``u_apb_regs.wdata_q[2:0]`` and their     | ``_01030_`` to ``_01032_``,  |
|                                  | inverters                                       | ``_07843_``, ``_07846_``,    |
|                                  |                                                 | ``_07848_``                  |
+----------------------------------+-------------------------------------------------+------------------------------+
| hold of the held data            | B2 of the AO32 in front of ``wdata_q[0]``       | ``net6155``                  |
+----------------------------------+-------------------------------------------------+------------------------------+
| APB reset (inverted)             | A3 of the same AO32                             | ``net2078``                  |
+----------------------------------+-------------------------------------------------+------------------------------+
| ``apb_paddr[3:2]``               | A2 of the AO32 in front of ``index_q[1:0]``,    | ``net211``, ``net210``       |
|                                  | checked to come from the ports                  |                              |
+----------------------------------+-------------------------------------------------+------------------------------+
| ``apb_paddr[5]``                 | input of the inverter of the bad-address term,  | ``net5108``                  |
|                                  | behind the port buffer                          |                              |
+----------------------------------+-------------------------------------------------+------------------------------+
| bad-address term of              | A2 of the AO21 that takes ``apb_paddr[5]``      | ``_19479_/A2``               |
| ``apb_paddr[5:4]``               | inverted                                        |                              |
+----------------------------------+-------------------------------------------------+------------------------------+
| read data of bits 7:0            | A1 of the AO32 in front of                      | A1 of ``_28951_``,           |
|                                  | ``u_core_regs.response_q[b]``, for bit 5 A1 of  | ``_28958_``, ``_28965_``,    |
|                                  | the OA21 behind its AO21                        | ``_28975_``, ``_28982_``,    |
|                                  |                                                 | ``_28990_``, ``_28999_``,    |
|                                  |                                                 | ``_29006_``                  |
+----------------------------------+-------------------------------------------------+------------------------------+

On the base before the reset port fix (``build/old_1.1_pre_fix``) the same
search gives the same nets, except the hold of the held data, which is
``net6154`` there because the repair after the clock tree numbered its
buffers differently. On the top's placed and clock tree databases it finds
the nets under their names at those stages. The frozen check of the ECO's
sign-off lists the changed cells by name, ``rebuffer3982`` among them.
``make top-eco-parity`` checks with ``check_except.py`` that the list
holds exactly the cells that the script reconnected, and ``make
eco-except-bad`` shows it refusing a list without ``rebuffer3982``.

The script stops on a net or cell that is not unique where it needs one,
and on a spare flop that does not hang on its register's clock through
clock buffers alone. ``make eco-guards-bad`` seeds one fault of each kind
into a copy of the release top (``tests/cases/eco_seeds.tcl``) and passes
only when each stops the script with its own message. The roles of the
AO32 and AND2 input pins are taken from the release netlist and are not
traced further. The equivalence checks prove the result.

The spare flops keep their scan and clock pins, so ``wdata_q[7:3]`` runs on
the free ``pclk`` leaf with its own load and hold logic in place of the
held-data clock gate. The gate opens for the start of an access, its end
and the APB reset, so the two forms hold the same values. Each flop stores
the RTL value, and a spare inverter on its QN gives the bit. The
registers map onto the spare flops as the following table gives.

==================================  ===================  =====
Register bit                        Spare flop           Clock
==================================  ===================  =====
``u_core_regs.parity_slices_q[0]``  ``spare_22_sdfh_0``  clk
``u_core_regs.parity_slices_q[1]``  ``spare_22_sdfh_1``  clk
``u_core_regs.parity_slices_q[2]``  ``spare_24_sdfh_0``  clk
``u_core_regs.parity_slices_q[3]``  ``spare_24_sdfh_1``  clk
``u_core_regs.parity_slices_q[4]``  ``spare_26_sdfh_0``  clk
``u_core_regs.parity_slices_q[5]``  ``spare_26_sdfh_1``  clk
``u_core_regs.parity_slices_q[6]``  ``spare_28_sdfh_0``  clk
``u_core_regs.parity_slices_q[7]``  ``spare_28_sdfh_1``  clk
``u_apb_regs.wdata_q[3]``           ``spare_23_sdfh_0``  pclk
``u_apb_regs.wdata_q[4]``           ``spare_23_sdfh_1``  pclk
``u_apb_regs.wdata_q[5]``           ``spare_25_sdfh_0``  pclk
``u_apb_regs.wdata_q[6]``           ``spare_25_sdfh_1``  pclk
``u_apb_regs.wdata_q[7]``           ``spare_27_sdfh_0``  pclk
==================================  ===================  =====

The gates take groups 22, 24, 26 and 28 (clk) and 23, 25, 27, 29, 31 and
34 (pclk). The write data ports reach the new flops through a spare buffer
each, because the direct path misses hold at the fast corner. The reset
synchronizers keep the release's ``rst_n`` port buffer, and no spare is
taken for it.

``make eco-synth`` synthesizes the patched top against the release slice
views, as the top's own synthesis does, into ``build/eco/synth.v``.
``make eco-equiv`` proves the ECO's netlist against the patched RTL through
that netlist, as section 3 describes. ``signoff/ore_top_eco.toml`` signs
the ECO off against the start database, with no cell added or removed.

6 Results
---------

The ECO on the current base gives the figures in the following table.
Slack is the router's figure after extraction of the whole top, in ps.

==========================  =========  =========
Figure                      Release    ECO
==========================  =========  =========
spare cells used                       82
nets touched                           136 (69 new, 62 wires destroyed)
nets rerouted                          142
router violations                      0
wiring faults                          0
setup slack, slow           72.3       72.3
hold slack, slow            44.6       44.5
setup slack, fast           314.6      314.6
hold slack, fast            16.6       13.7
==========================  =========  =========

Total negative slack is 0 in both corners before and after. The wire of
the touched nets on each layer is given in the following table, in um of
wire and in vias. M1, M8 and M9 carry none of it, so the supply layers are
unchanged.

=======  ========  ========
Layer    Release   ECO
=======  ========  ========
M2       145.8     188.6
M3       242.6     584.7
M4       34.4      142.9
M5       271.0     911.6
M6       3.0       30.3
M7       142.4     603.0
VIA12    527       596
VIA23    460       623
VIA34    87        267
VIA45    41        135
VIA56    26        78
VIA67    14        50
=======  ========  ========

The sign-off configuration ``signoff/ore_top_eco.toml`` passed the ECO'd
top with the release bars, 31 checks, with setup slack 89.3 ps at SS and
hold slack 15.5 ps at FF. The own proof passed in both links and refused
its bad input, the patched bench passed on the ECO's netlist, and the own
checks passed on the ECO'd top. The run record R14 gives the runs, the
spares used and where, the nets, the layers, the slack before and after at
each mode and corner, and what stays open.
