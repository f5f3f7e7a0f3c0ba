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

**SIGNOFF PASS at both levels (R12).** `make signoff` on a clean checkout
of commit 167c140 rebuilt both levels from the RTL to GDS and the hand-off
views in 88 minutes, and the sign-off command passed the slice `ore_slice`
(28 checks) and the block `ore_top` (29 checks) in whole runs, recorded in
`runs/signoff.csv`. Every own check passed and failed on its bad input.
`signoff/pending` is empty. `signoff run --release` then passed at both
levels on that build, with nothing open (slice 29 checks, top 30, record
included).

The figures below come from that run (its record is R12 in `runs/`).
Commits after 167c140 change documents, the Murphi model and the run
records only.

What stays open, though no check fails on it, is listed with its figure in
the integration notes, section 12:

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
- Two mutants of the top's draw and one of the slice's survive.

RTL freeze is declared at commit a0d30aa (specification, section 15).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The targets are the specification's. Each figure names the run that made it
(see `runs/runs.rst`). "Sign-off" marks a figure of the sign-off command,
"own" one of the project's own checks (`make checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,250 ps | slice +125.5 ps, top +57.1 ps (sign-off); flat top with slices +39.7 ps (own) | R12 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | slice +8.7 ps, top +8.6 ps (sign-off); flat +7.7 ps (own) | R12 |
| Both modes (func, shift) | clean | clean at SS, TT and FF in both modes at both levels (sign-off) | R12 |
| Sustained throughput | 4 completions and 4 releases a cycle (locked goal 3.96) | 4.000 and 4.000, also on the final netlists (sign-off gatesim) | R12 |
| Completion to release, empty queue | at most 12 cycles | 11 | R12 |
| Clock insertion from the `clk` pin | at most 595 ps | slice 202 ps, top 476 ps, flat 475 ps (own, SS) | R12 |
| Clock skew, both levels | at most 100 ps | slice 41 ps, top 43 ps, flat 72 ps, SRAM clock pins included (own, SS) | R12 |
| SLVT share at each level | at most 35% | slice 1.6%, top 1.5% (own) | R12 |
| Static IR at 1.25 times the virus power, whole block | at most 3% per rail | VDD 1.57%, VSS 1.23% (own sum of the sign-off's drops at both levels, times 1.25) | R12 |
| Slice IR at the virus power | 0.6% (share of the 3%) | VDD 0.42%, VSS 0.26% (sign-off; 0.66% and 0.79% on the first layout of the outline, R11) | R12 |
| Top IR at the virus power, slices at 31.15 mW each | 1.8% (share of the 3%) | VDD 0.84%, VSS 0.72% (sign-off; 1.28% with the earlier bump array, R09) | R12 |
| Bumps | 50 um pitch, VDD and VSS alternating | 63 bumps on a 50 um lattice, 32 VDD and 31 VSS, M8 and M9 straps of 2 um every 6.25 um a net | R12 |
| Slice utilization | 54% (own window 1 point) | 54.1% after routing (own) | R12 |
| Top channels | at most 12 um | 11.66 um (own) | R12 |
| Outline (locked goals) | slice at most 15,120 um2; die at most 150,000 um2, aspect 1.35 to 1.45 | slice 107.568 x 140.40 um (15,103 um2); die 453.6 x 330.48 um (149,906 um2), 1.373:1 (sign-off goals) | R12 |
| Scan chains | every chain, shifted | 36 chains shifted; slice chains 1,368 flops, top chains 1,270, none longer than a slice chain (own) | R12 |
| Virus against sustained standard-cell power | virus higher | 50.9 against 46.6 mW (own, estimate at TT) | R12 |
| Cells, slice (estimate) | about 20,800 | 19,521 after synthesis (STAGE_DEPTH 4), reported, not padded | R12 |
| Cells, top's own (estimate) | about 16,000 | 17,043 after synthesis | R12 |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS, top PASS | R12 |

## Exit criteria

The specification's exit criteria are met as follows, each with its
evidence.

1. Both rails are within the IR limit under the virus: 1.57% on VDD and
   1.23% on VSS at 1.25 times the virus power against 3% (R12), with the
   sign-off's ir check passing at both levels. The hot spots before and
   after the fixes, with their maps, are in the run record R11 (top 1.28%
   to 0.84%, slice 0.79% to 0.26% on VSS) and those of the release in the
   record R12.
2. Setup and hold are clean in both modes after every grid and clock
   change: the sign-off's slack check passed in `func` and `shift` at SS,
   TT and FF at both levels on the final layouts (R12), after the last
   changes to the grid, the clock buffers of the SRAMs and the ECO.
3. The sustained run shows 4.000 completions and 4.000 releases a cycle,
   and the sign-off's gatesim check passed it on the final netlists of both
   levels from four start states (R12).
4. Clock insertion, skew and SLVT share meet their targets at both levels:
   insertion at most 476 ps against 595, skew at most 72 ps against 100
   with the SRAM clock pins counted, SLVT 1.6% and 1.5% against 35% (own
   checks, R12).

## Use

The test suite, which continuous integration runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the layout flow of the slice through global placement with the
floorplan check and the equivalence proof of that netlist, and the early
sign-off of both levels. Other targets:

| Target            | What it does                                                        |
|-------------------|---------------------------------------------------------------------|
| `make slice-final`| slice from RTL to routed database, GDS and views                    |
| `make top-final`  | top from RTL to routed database and GDS, with the slice             |
| `make handoff`    | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels             |
| `make signoff`    | both levels and the views from a clean checkout, the sign-off command on each level, and every own check with its bad input |
| `make checks`     | the project's own checks beside sign-off (`checks-bad` shows each fail) |
| `make model`      | the Murphi models (needs the Debian package rumur; outside CI)      |
| `make doc-images` | the layout pictures of the documents, from the flow's own          |

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD, Yosys,
KLayout, Verilator, ImageMagick and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. Only
`signoff` gives a sign-off verdict.

## Release 1.0

Release 1.0 is the tag `v1.0`, on the commit that completes this section.
Its RTL, testbench, constraints, flow and checks are those of commit
167c140, which the release run R12 rebuilt from a clean checkout and signed
off at both levels (run record R12). The commits between add the
run records, the documents and the Murphi model. Of these, only the
interface specification is read by a sign-off check (design), which passed
again with the lock check on the tagged commit.
