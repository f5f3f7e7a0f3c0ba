# Samsun-ORE

Samsun-ORE is the ordered-release engine of a server processor's queue
manager. The queue scheduler asks it for a sequence number when it dequeues
an event from one of 128 ordered queues. Consumers return completions out of
order, with up to eight beats each, and the engine releases them to their
destination queues in sequence order. The block holds eight slices of 16
queues, each with four 256x128 slot banks and a 256x128 fragment pool, and
top logic with the completion crossbar, the release arbiter, sequence
routing and APB registers. It is built in ASAP7 for 800 MHz.

<img src="doc/images/ore_top_final.png" width="480" alt="Top layout after routing (R16)">

The top after routing (R16): slices white, SRAMs yellow, signal pins cyan
and cells violet, with routing and the supply grid hidden.

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the release notes in
`doc/releases.rst`. The runs are recorded in `runs/`.

## Status

The latest release is 1.3, built from commit dc93eab and signed off in
the release run R16 (`runs/r16_release_1_3.rst`). Its figures are those of
the table below. `signoff run --release` passed `ore_slice` (29 checks)
and `ore_top` (30 checks) with every recorded figure compared, and the
slice's whole run passed too. Every own check passed and failed on its bad
input, and `signoff/pending` is empty. Every target in the table is met.
Earlier releases name their commits in the release notes.

What stays open, though no check fails on it, is listed with its figure in
the integration notes, section 13:

- DRC ran on 36 of the slice's 165 windows and 313 of the top's 1,564.
- ASAP7 has no LVS deck, so the sign-off traced the metal to the pins.
- SRAM timing is typical only, and SRAM power is booked at the Liberty
  power plus 3.0 mW (about 5.3 mW each).
- The virus reaches 7.3 of the 40 SRAMs a cycle.
- No mode times a capture cycle, which must pulse `clk` or `pclk` alone.
- Two mutants of the top's draw and one of the slice's survive, none
  visible at a port (specification, section 14).
- Decap leakage is in no power figure, since the kit has no Liberty view
  of the decap cells.
- The spare groups in the slices' SRAM channels have no flops, since the
  slice's scan chains are full, so a channel register takes its flops
  from a band group up to about 98 um away.
- The slice's utilization is 0.24 points below the top of its window.

The RTL was frozen at commit a0d30aa (specification, section 15). The one
change since is the register `PARITY_SLICES`, taken in at commit 9819ad1.

## Release 1.3

Release 1.3 is commit dc93eab (tag `v1.3` on the commit that completes its
records). It puts the register `PARITY_SLICES` (0x010), which release 1.2
added as a metal-only ECO, into the RTL, model and testbench, so that it
stands in the base layers and takes no spare cell. The ECO stream has left
main, and release 1.2 stays buildable from commit 65a5aea. The testbench
passes at any `clk` period from 1.0 to 1.25 ns, and keeps a run at 1.0 ns
in its list. Each slice SRAM channel holds two spare groups. The release
notes, section 5, give the change in full.

## Targets and results

The targets are the specification's, and every measured figure comes from
R16 (`runs/runs.rst`). "Sign-off" marks a figure of the sign-off command,
"own" one of the project's own checks (`make checks`).

| Target | Specification | Measured (R16) |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,250 ps | slice +178.5 ps, top +98.3 ps (sign-off), flat +81.1 ps (own) |
| Hold at FF, 10 ps uncertainty | slack >= 0 | slice +10.1 ps, top +16.5 ps (sign-off), flat +10.6 ps (own) |
| Modes func and shift | clean | clean at SS, TT and FF at both levels (sign-off) |
| Sustained throughput | 4 completions and 4 releases a cycle (goal 3.96) | 4.000 and 4.000, also on the final netlists (sign-off) |
| Completion to release, empty queue | at most 12 cycles | 11 |
| Clock insertion from `clk` | at most 595 ps | slice 200, top 456, flat 456 ps (own, SS) |
| Clock skew, SRAM clock pins included | at most 100 ps | slice 28, top 28, flat 41 ps (own, SS) |
| SLVT share | at most 35% | slice 3.2%, top 1.6% (own) |
| Static IR, whole block at 1.25 times the virus power | at most 3% per rail | VDD 1.50%, VSS 1.33% (own sum of the sign-off's drops) |
| Slice IR at the virus power | 0.6% | VDD 0.50%, VSS 0.33% (sign-off) |
| Top IR at the virus power, slices at 31.18 mW | 1.8% | VDD 0.70%, VSS 0.73% (sign-off) |
| Bumps | 50 um pitch, VDD and VSS alternating | 63 bumps on a 50 um lattice, 32 VDD and 31 VSS, M8 and M9 straps of 2 um every 6.25 um a net |
| Slice utilization | 54%, within 1 point | 54.8% after routing, 0.35 points of it spares (own) |
| Top channels | at most 12 um | 11.66 um (own) |
| Outline | slice at most 15,120 um2, die at most 150,000 um2, aspect 1.35 to 1.45 | slice 107.568 x 140.40 um (15,103 um2), die 453.6 x 330.48 um (149,906 um2), 1.373:1 (sign-off) |
| Every shape inside the outline | GDS and LEF of each level | 0 shapes past the die at both levels (own) |
| Scan chains | every chain shifted | 36 chains, slice 1,371 flops, top 1,290 to 1,291 (own) |
| Virus against sustained standard-cell power | virus higher | 51.2 against 46.8 mW (own, TT estimate) |
| Cells after synthesis (estimate) | slice about 20,800, top about 16,000 | slice 19,521 and 264 spares, top 17,135 and 805 spares |
| Sign-off verdict | SIGNOFF PASS at every level | slice and top PASS with `--release` |

## Use

The test suite, which continuous integration runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the slice's flow through global placement with the floorplan check
and its bad inputs and the equivalence proof of that netlist, and the early
sign-off of both levels. Other targets:

| Target | What it does |
|---|---|
| `make slice-final` | slice from RTL to routed database, GDS and views |
| `make top-final` | top from RTL to routed database and GDS, with the slice |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | both levels and their views from a clean checkout, the outline check of both, the sign-off command on each level and every own check with its bad input (`SIGNOFF_ARGS=--release` for the release runs) |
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
