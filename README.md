# Samsun-ORE

Samsun-ORE is the ordered-release engine of a server processor's queue
manager. The queue scheduler asks it for a sequence number when it dequeues
an event from one of 128 ordered queues. Consumers return completions out of
order, with up to eight beats each, and the engine releases them to their
destination queues in sequence order. The block holds eight slices of 16
queues, each with four 256x128 slot banks and a 256x128 fragment pool, and
top logic with the completion crossbar, the release arbiter, sequence
routing and APB registers. It is built in ASAP7 from one layout that
serves two speed grades, 800 MHz and 1 GHz.

<img src="doc/images/ore_top_final.png" width="480" alt="Top layout after routing (R18)">

The top after routing (R18): slices white, SRAMs yellow, signal pins cyan
and cells violet, with routing and the supply grid hidden.

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the release notes in
`doc/releases.rst`. The runs are recorded in `runs/`.

## Status

The latest release is 2.1, built from commit 4f21a71 and signed off in
the release run R18 (`runs/r18_apb_reset.rst`) at both grades. Its
figures are those of the table below. `make signoff SIGNOFF_ARGS=--record`
on a clean clone gave SIGNOFF PASS for all four configurations, `ore_slice`
and `ore_top` at 800 MHz and `ore_slice_1ghz` and `ore_top_1ghz` at 1 GHz,
and every own check passed and failed on its bad inputs. `signoff run
--release` then passed all four with every recorded figure compared.
`tb/pending`, the one list of open items, has no rows. Every target in the
table is met at both grades. Earlier releases name their commits in the
release notes, and release 2.0 stays buildable from e557f21. The ECO
scripts of release 1.2 are no longer in the tree and run at commit 65a5aea.

What stays open, though no check fails on it, is listed with its figure in
the integration notes, section 13:

- DRC ran on 36 of the slice's 165 windows and 313 of the top's 1,564.
- ASAP7 has no LVS deck, so the sign-off traced the metal to the pins.
- SRAM timing is typical only, and SRAM power is booked at the Liberty
  power plus the specification's access power.
- The virus reaches 7.3 of the 40 SRAMs a cycle.
- No mode times a capture cycle, which must pulse `clk` or `pclk` alone.
- Two mutants of the top's draw and one of the slice's survive at both
  grades, none visible at a port. A second slice mutant is caught by the
  bench at 1.25 ns and not at 1.0 ns. The bench is locked for the grade,
  so no test was added.
- Decap leakage is in no power figure, since the kit has no Liberty view
  of the decap cells.
- The spare groups in the slices' SRAM channels have no flops, since the
  slice's scan chains are full.
- The first access after a core reset is applied about 1.25 ns at 800 MHz
  before the earliest `pclk` edge at which an APB reset could clear its
  held data, a count from the RTL that no run has measured.
- The top's worst path at 1 GHz, `seq_req_valid` to the router's input
  skid through a port buffer that hold repair made a delay cell, has
  +16.8 ps (R17 +33.6 ps).

The RTL was frozen at commit a0d30aa (specification, section 15). The
changes since are the register `PARITY_SLICES`, taken in at commit
9819ad1, and the APB slave's reset at a `pclk` edge (commits 7cd7f35 and
a48f635). The 1 GHz grade needed no RTL change.

## Release 2.1

Release 2.1 is commit 4f21a71 (tag `v2.1` on the commit that completes its
records). The APB slave takes its reset at a `pclk` edge, all of its
registers at once, so that a write in flight when `presetn` falls either
takes effect whole or not at all. Before, a fall just ahead of a setup edge
could let the request reach the core side with part of its index or data
cleared. `apb_pready` and `apb_pslverr` are low from the fall, as before.
The own check `check-apb-reset` simulates the RTL with `presetn` falling at
every point of a `pclk` cycle and fails when the slave's reset changes
other than at an edge. The slice is release 2.0's, byte for byte. The
release notes, section 7, give the change in full.

## Release 2.0

Release 2.0 is commit e557f21 (tag `v2.0` on the commit that completes its
records). It adds the 1 GHz grade in the outline, pins, bumps and supply
grid of release 1.x: one layout of each level, built with the 1 GHz
constraints and signed off at 1,250 and 1,000 ps. The constraints take each
grade's period and port budgets from `constraints/ore_grade.tcl`, and the
hand-off carries the constraints of both grades. The SRAM clocks are
chosen against the registers' arrival at both corners, which took 744 hold
cells out of the slice. Synthesis maps to LVT and RVT, and timing repair
alone takes SLVT. The testbench and the reference model are those of
release 1.3, unchanged. The release notes, section 6, give the change in
full, and the specification, section 16, the grade.

## Targets and results

The targets are the specification's, and every measured figure comes from
R18 (`runs/runs.rst`). "Sign-off" marks a figure of the sign-off command,
"own" one of the project's own checks (`make checks`). Where two figures
stand, the first is that of 800 MHz and the second that of 1 GHz.

| Target | Specification | Measured (R18) |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,250 and 1,000 ps | slice +192.7 / +65.4 ps, top +141.8 / +16.8 ps (sign-off), flat +154.4 / +29.4 ps (own) |
| Hold at FF, 10 ps uncertainty | slack >= 0 | slice +8.5 ps, top +16.5 ps (sign-off), flat +8.8 ps (own), at both grades |
| Modes func and shift | clean | clean at SS, TT and FF at both levels and grades (sign-off) |
| Port budgets at 1 GHz | completion 448, release 400, request and scan 500, grant 544 ps | met, worst `seq_req_valid` +16.8 ps (sign-off) |
| Sustained throughput | 4 completions and 4 releases a cycle (goal 3.96) | 4.000 and 4.000 at both periods, also on the final netlists (sign-off) |
| Completion to release, empty queue | at most 12 cycles | 11 |
| Clock insertion from `clk` | at most 595 ps | slice 199, top 487, flat 486 ps (own, SS) |
| Clock skew, SRAM clock pins included | at most 100 ps | slice 37, top 50, flat 80 ps (own, SS) |
| SLVT share | at most 35% | slice 2.5%, top 3.6% (own) |
| Static IR, whole block at 1.25 times the virus power | at most 3% per rail | 800 MHz VDD 1.43%, VSS 1.22%; 1 GHz VDD 1.76%, VSS 1.51% (own sum of the sign-off's drops) |
| Slice IR at the virus power | 0.6% / 0.8% | VDD 0.45 / 0.56%, VSS 0.24 / 0.31% (sign-off) |
| Top IR at the virus power, slices at their own run's power | 1.8% / 1.6% | VDD 0.70 / 0.85%, VSS 0.73 / 0.91% (sign-off) |
| Virus power, slice and top | | 31.15 / 38.70 mW, 262.5 / 325.6 mW (sign-off, TT) |
| Bumps | 50 um pitch, VDD and VSS alternating | 63 bumps on a 50 um lattice, 32 VDD and 31 VSS, M8 and M9 straps of 2 um every 6.25 um a net |
| Slice utilization | 54%, within 1 point | 53.7% after routing (own) |
| Top channels | at most 12 um | 11.66 um (own) |
| Outline | slice at most 15,120 um2, die at most 150,000 um2, aspect 1.35 to 1.45 | slice 107.568 x 140.40 um (15,103 um2), die 453.6 x 330.48 um (149,906 um2), 1.373:1 (sign-off) |
| Every shape inside the outline | GDS and LEF of each level | 0 shapes past the die at both levels (own) |
| Scan chains | every chain shifted | 36 chains, slice 1,371 flops, top 1,291 (own) |
| Virus against sustained standard-cell power | virus higher | 51.1 against 46.7 mW at 800 MHz, 62.8 against 56.9 mW at 1 GHz (own, TT estimate) |
| Cells after synthesis (estimate) | slice about 20,800, top about 16,000 | slice 19,891 and 264 spares, top 17,186 and 805 spares |
| Sign-off verdict | SIGNOFF PASS at every level | all four configurations PASS with `--release` |

## Use

The test suite, which continuous integration runs, is

    make test

It runs the sign-off command's lock and design checks of all four
configurations, and the bench, coverage and mutant checks once, since one
bench serves both grades, and the APB reset check with its bad inputs.
Beside them it runs the slice's flow through global placement with the 1
GHz constraints, the floorplan check with its bad inputs, the equivalence
proof of that netlist and the early sign-off of all four configurations.
The release runs are `signoff run signoff/NAME.toml --release` for each
configuration after `make signoff`, the slices' with an `--out` folder of
their own, so that each top still reads its slice's recorded run. Other
targets:

| Target | What it does |
|---|---|
| `make slice-final` | slice from RTL to routed database, GDS and views |
| `make top-final` | top from RTL to routed database and GDS, with the slice |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of both levels, and SDC of both grades |
| `make signoff` | both levels and their views from a clean checkout, the outline check of both, the sign-off command on all four configurations, both grades of a level side by side, and every own check with its bad input (`SIGNOFF_ARGS=--record` renews the record) |
| `make checks` | the own checks beside sign-off (`checks-bad` shows each fail) |
| `make model` | the Murphi models (needs the Debian package rumur, outside CI) |
| `make doc-images` | the layout pictures of the documents |

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD, Yosys,
KLayout, Verilator, ImageMagick and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also
lists the tool that runs each step. Only `signoff` gives a sign-off
verdict, and only its SIGNOFF PASS counts as signed off.
