# Samsun-ORE

Samsun-ORE is the ordered-release engine of a server processor's queue
manager. The queue scheduler asks it for a sequence number when it dequeues
an event from one of 128 ordered queues. Consumers return completions out of
order, with up to eight beats each, and the engine releases them to their
destination queues in sequence order. The block holds eight slices of 16
queues, each with four 256x128 slot banks and a 256x128 fragment pool, and
top logic with the completion crossbar, the release arbiter, sequence
routing and APB registers. It is built in ASAP7 for 800 MHz.

![Top layout, routed (R13): slices white, SRAMs yellow, signal pins cyan, cells violet; routing and the supply grid hidden](doc/images/ore_top_final.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`. The tools that run each step
are listed in `tools/README.rst`. The runs are recorded in `runs/`.

## Status

**Release 1.2 (R14): the `PARITY_SLICES` ECO on the routed top of release
1.1, SIGNOFF PASS with `signoff run --release` (31 checks).** Its figures and checks are given in the section
Release 1.2 below and in the run record R14. The levels themselves are
those of release 1.1, which the rest of this section and the table of
targets describe.

**Rebuilt whole on a new host (R15).** `make signoff SIGNOFF_ARGS=--release`
ran as one command on the tag `v1.2` with an empty build folder and ended
with exit status 0 after 133 minutes: release 1.1's levels rebuilt (the
top's final DEF and netlist equal to release 1.1's by digest) and signed
off with the release bars (slice 29 checks, top 30), every own check and
its bad input passed, and the ECO repeated R14's figures and signed off
with the release bars (31 checks).

**SIGNOFF PASS at both levels (R13), release 1.1.** The spare cell groups,
the decap fill and the outlines with every shape inside them were rebuilt
from the RTL on a clean checkout. The sign-off command passed the slice
`ore_slice` in a whole run and in `signoff run --release` (29 checks), and
the block `ore_top` in `signoff run --release` (30 checks, levels and goals
included), with nothing open. Every own check passed and failed on its bad
input. `signoff/pending` is empty. The run took three tries, the first two
stopped by an unbuffered `rst_n` port (run record R13).

The figures below come from that run (its record is R13 in `runs/`).

What stays open, though no check fails on it, is listed with its figure in
the integration notes, section 13:

- The sign-off's DRC deck ran on the windows it draws, 36 of 165 in the
  slice and 313 of 1,564 at the top.
- ASAP7 has no LVS deck, so the sign-off traced the metal to the pins.
- The SRAM timing is typical only.
- The SRAMs' power is booked at their Liberty power plus 3.0 mW (about 5.3
  mW each), pessimistic against the specification's 3.0 mW.
- The virus reaches 7.3 of the 40 SRAMs a cycle, since a slice reaches at
  most 2 of its 5.
- No mode times a capture cycle, so a capture must pulse `clk` or `pclk`
  alone.
- Two mutants of the top's draw and one of the slice's survive; none of
  the three can be seen at a port (specification, section 14).
- The kit has no Liberty view of its decap cells, so their leakage is in no
  power figure.
- The slices' SRAM channels hold no spare group; a channel cell is up to
  about 98 um from one.

Closed in release 1.1: spare cells at both levels (138 in each slice, 805
at the top), decap fill, every shape of both levels' GDS and LEF inside
its outline (the floorplan check holds it), the top's two surviving mutants
traced, the shift constraints' comment on the clock lead, and the layout
pictures.

RTL freeze is declared at commit a0d30aa (specification, section 15).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The targets are the specification's. Each figure names the run that made it
(see `runs/runs.rst`). "Sign-off" marks a figure of the sign-off command,
"own" one of the project's own checks (`make checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,250 ps | slice +124.5 ps, top +89.4 ps (sign-off); flat top with slices +72.3 ps (own) | R13 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | slice +9.2 ps, top +15.6 ps (sign-off); flat +10.0 ps (own) | R13 |
| Both modes (func, shift) | clean | clean at SS, TT and FF in both modes at both levels (sign-off) | R13 |
| Sustained throughput | 4 completions and 4 releases a cycle (locked goal 3.96) | 4.000 and 4.000, also on the final netlists (sign-off gatesim) | R13 |
| Completion to release, empty queue | at most 12 cycles | 11 | R13 |
| Clock insertion from the `clk` pin | at most 595 ps | slice 200 ps, top 483 ps, flat 483 ps (own, SS) | R13 |
| Clock skew, both levels | at most 100 ps | slice 41 ps, top 42 ps, flat 78 ps, SRAM clock pins included (own, SS) | R13 |
| SLVT share at each level | at most 35% | slice 2.3%, top 0.6% (own) | R13 |
| Static IR at 1.25 times the virus power, whole block | at most 3% per rail | VDD 1.43%, VSS 1.25% (own sum of the sign-off's drops at both levels, times 1.25) | R13 |
| Slice IR at the virus power | 0.6% (share of the 3%) | VDD 0.43%, VSS 0.27% (sign-off) | R13 |
| Top IR at the virus power, slices at 31.18 mW each | 1.8% (share of the 3%) | VDD 0.71%, VSS 0.73% (sign-off) | R13 |
| Bumps | 50 um pitch, VDD and VSS alternating | 63 bumps on a 50 um lattice, 32 VDD and 31 VSS, M8 and M9 straps of 2 um every 6.25 um a net | R13 |
| Slice utilization | 54% (own window 1 point) | 53.7% after routing, 0.21 points of it spares (own) | R13 |
| Top channels | at most 12 um | 11.66 um (own) | R13 |
| Outline (locked goals) | slice at most 15,120 um2; die at most 150,000 um2, aspect 1.35 to 1.45 | slice 107.568 x 140.40 um (15,103 um2); die 453.6 x 330.48 um (149,906 um2), 1.373:1 (sign-off goals) | R13 |
| Every shape inside the outline | GDS and LEF of each level inside its die | 0 shapes past the die at both levels (own floorplan check) | R13 |
| Scan chains | every chain, shifted | 36 chains shifted; slice chains 1,371 flops, top chains 1,286 to 1,288, none longer than a slice chain (own) | R13 |
| Virus against sustained standard-cell power | virus higher | virus 51.3 against sustained 47.1 mW (own, estimate at TT) | R13 |
| Cells, slice (estimate) | about 20,800 | 19,521 after synthesis (STAGE_DEPTH 4), reported, not padded; 138 spare cells in the layout besides | R13 |
| Cells, top's own (estimate) | about 16,000 | 17,212 after synthesis; 805 spare cells in the layout besides | R13 |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS, top PASS, both with `--release` | R13 |

## Exit criteria

The specification's exit criteria are met as follows, each with its
evidence.

1. Both rails are within the IR limit under the virus: 1.43% on VDD and
   1.25% on VSS at 1.25 times the virus power against 3% (R13), with the
   sign-off's ir check passing at both levels. The hot spots before and
   after the grid fixes, with their maps, are in the run record R11, and
   those of the release in the records R12 and R13.
2. Setup and hold are clean in both modes after every grid and clock
   change: the sign-off's slack check passed in `func` and `shift` at SS,
   TT and FF at both levels on the final layouts (R13), after the spares,
   the reset port buffer and the ECO.
3. The sustained run shows 4.000 completions and 4.000 releases a cycle,
   and the sign-off's gatesim check passed it on the final netlists of both
   levels from four start states (R13).
4. Clock insertion, skew and SLVT share meet their targets at both levels:
   insertion at most 483 ps against 595, skew at most 78 ps against 100
   with the SRAM clock pins counted, SLVT 2.3% and 0.6% against 35% (own
   checks, R13).

## Use

The test suite, which continuous integration runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the ECO configuration's lock, design and bench checks on the
patched copy, the layout flow of the slice through global placement with
the floorplan check (with the outline rule and its bad input) and the
equivalence proof of that netlist, and the early sign-off of both levels.
Other targets:

| Target            | What it does                                                        |
|-------------------|---------------------------------------------------------------------|
| `make slice-final`| slice from RTL to routed database, GDS and views                    |
| `make top-final`  | top from RTL to routed database and GDS, with the slice             |
| `make handoff`    | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels             |
| `make signoff`    | both levels and the views from a clean checkout, the outline check of both levels, the sign-off command on each level, every own check with its bad input, and the ECO of release 1.2 with `make signoff-eco`; `SIGNOFF_ARGS=--release` gives the release runs |
| `make top-eco-parity` | the `PARITY_SLICES` ECO on the routed top of release 1.1 (`eco/README.rst`) |
| `make signoff-eco`| the ECO's views, its sign-off, the own M1 layer comparison with its bad input (M2), the outline check, the bad inputs of its base, exception and guard checks, its own proof, the patched bench on its netlist and the own checks on the ECO'd top |
| `make checks`     | the project's own checks beside sign-off (`checks-bad` shows each fail) |
| `make model`      | the Murphi models (needs the Debian package rumur; outside CI)      |
| `make doc-images` | the layout pictures of the documents (the top's drawn from its stream) |

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD, Yosys,
KLayout, Verilator, ImageMagick and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. Only
`signoff` gives a sign-off verdict.

## Release 1.2

Release 1.2 is the tag `v1.2`, on the commit that completes this section.
It adds the register `PARITY_SLICES` at 0x010 (interface specification,
section 10.5), in which bit s is set when slice s reads a word with a
parity error, as a metal-only ECO on the routed top of release 1.1. The
released RTL, bench, scripts and both levels' layouts stay those of
release 1.1, and make still rebuilds them unchanged. The change is kept as
patches in `eco/`, which `make eco-src` applies to a copy, and `make
top-eco-parity` runs the ECO script `flow/top/eco_parity.tcl` on the
release top, after checking it against R13's digests. `eco/README.rst`
gives the mapping and the checks, and the run record R14 the figures.

![ECO wires of release 1.2 (R14): the 142 rerouted nets in the channel below the spine, by layer, with the spares used](doc/images/ore_top_eco_wires.png)

The ECO takes 82 spare cells (13 flops) in ten groups beside the register
blocks and reconnects 10 release cells. It adds, removes and moves no
cell, fill included. It touches 136 nets and reroutes 142, and changes
wires and vias on M2 to M7 and V1 to V6. M1 (by the own layer check on
the streams), M8, M9, V7, V8 and the base layers are unchanged. Sign-off gives setup +89.3 ps at SS and hold +15.5
ps at FF for the ECO'd top, against +89.4 and +15.6 ps for release 1.1
(R14).

The ECO's sign-off configuration `signoff/ore_top_eco.toml` includes the
top's locked limits unchanged, with a frozen table against the release
top and its own goals. It passed the ECO'd top with `signoff run
--release`: SIGNOFF PASS, 31 checks, among them frozen, goals (0 cells
added or removed, 142 nets rerouted against at most 144), equiv and rtl,
slack in `func` and `shift` at SS, TT and FF, DRC on 313 of 1,564 windows,
and bench, coverage and mutants on the patched copy (R14). The project's
own proof passed as a chain of two proofs, the patched RTL against the
ECO's synthesis and that netlist against the ECO's netlist, since one
proof from the RTL to the ECO's netlist does not decide. The patched
bench's register runs passed on the ECO's netlist. The own checks on the
ECO'd top passed: scan shift through all 36 chains, flat timing +72.3 ps
setup and +10.0 ps hold, flat insertion 483 ps and skew 78 ps, IR sum
1.42% on VDD and 1.25% on VSS, and the four-state reset check. Each own
check and guard refused its bad input. The change was reviewed once
(design review, section 6, DR-41 to DR-57).

Open for the ECO: M6 and M7 change, because the router reroutes tapped
nets whole; the kit has no antenna rules, so the new wires' antenna ratio
is not judged; the own proof is a chain, not one proof. `make signoff
SIGNOFF_ARGS=--release` runs the ECO's release run after the levels, and
the test suite runs the ECO configuration's lock, design and bench checks
on the patched copy (18 min 54 s in all on commit cc43ab6, R14).

## Release 1.1

Release 1.1 is the tag `v1.1` (commit a5b38db). Its flow, constraints and
checks are those of commit d3d5016 for the layouts, which the release run
R13 rebuilt from a clean checkout and signed off at both levels, and
commit 174cffb for the own checks, whose later changes mend the flat
timing check (run record R13). The RTL and the testbench are those of
release 1.0. Release 1.1 adds spare cells at both levels, decap fill,
every shape inside its outline and the floorplan check that holds it, and
the traced mutants. Release 1.0 stays buildable from its tag `v1.0`, and
release 1.1 from `v1.1`.

## Release 1.0

Release 1.0 is the tag `v1.0`, on the commit that completes this section.
Its RTL, testbench, constraints, flow and checks are those of commit
167c140, which the release run R12 rebuilt from a clean checkout and signed
off at both levels (run record R12). The commits between add the
run records, the documents and the Murphi model. Of these, only the
interface specification is read by a sign-off check (design), which passed
again with the lock check on the tagged commit.
