# Samsun-ORE

Samsun-ORE is the ordered-release engine of a server processor's queue
manager. The queue scheduler asks it for a sequence number when it dequeues
an event from one of 128 ordered queues. Consumers return completions out of
order, with up to eight beats each, and the engine releases them to their
destination queues in sequence order. The block holds eight slices of 16
queues, each with four 256x128 slot banks and a 256x128 fragment pool, and
top logic with the completion crossbar, the release arbiter, sequence
routing and APB registers. It is built in ASAP7 for 800 MHz.

![Top layout, routed](doc/images/ore_top_final.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`. The tools that run each step
are listed in `tools/README.rst`. The runs are recorded in `runs/`.

## Status

**SIGNOFF PASS at both levels.** The sign-off command passed the slice
`ore_slice` and the block `ore_top` (R09), each in a whole run of every
check, both recorded in `runs/signoff.csv`. The release bars
(`signoff run --release`) were not run. One item of the project's own
checks stays open and is listed in `signoff/pending` with its figure and
cause: the scan chains are longer than the plan's about 1,200 flops (slice
1,368, top 1,677), because the registers exceed the plan's estimate and the
chain count is fixed by the ports.

RTL freeze is declared at commit a0d30aa (see `doc/plan.rst`, section 15).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The targets are the specification's. Each figure names the run that made it
(see `runs/runs.rst`). "Sign-off" marks a figure of the sign-off command,
"own" one of the project's own checks (`make checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,250 ps | slice +151.7 ps, top +61.4 ps (sign-off); flat top with slices +42.9 ps (own) | R09 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | slice +6.7 ps, top +9.3 ps (sign-off); flat +9.8 ps (own) | R09 |
| Both modes (func, shift) | clean | clean at SS, TT and FF in both modes at both levels (sign-off) | R09 |
| Sustained throughput | 4 completions and 4 releases a cycle (locked goal 3.96) | 4.000 and 4.000; the workload run fails below 3.96 and passes on the final netlists (sign-off gatesim) | R09 |
| Completion to release, empty queue | at most 12 cycles | 11 (10 single-beat) | R09 |
| Clock insertion from the `clk` pin | at most 595 ps | slice 191 ps, top 453 ps, flat 452 ps (own, SS) | R09 |
| Clock skew, both levels | at most 100 ps | slice 18 ps, top 35 ps, flat 41 ps, SRAM clock pins included (own, SS) | R09 |
| SLVT share at each level | at most 35% | slice 1.3%, top 5.2% (own) | R09 |
| Static IR at 1.25 times the virus power, whole block | at most 3% per rail | VDD 2.23%, VSS 2.30% (own: slice 0.51% / 0.56% plus top 1.28% / 1.28% from sign-off, times 1.25) | R09 |
| Slice IR at the virus power | 0.6% (share of the 3%) | VDD 0.51%, VSS 0.56% (sign-off; 1.23% and 6.25% in R06) | R08 |
| Top IR at the virus power, slices drawing 31.0 mW each | 1.8% (share of the 3%) | VDD 1.28%, VSS 1.28% (sign-off) | R09 |
| Slice utilization | 54% | 55.0% after routing, 50.2% placed (own) | R08 |
| Top channels | at most 12 um | 11.66 um | R09 |
| Virus against sustained standard-cell power | virus higher | 50.5 against 45.8 mW (own, estimate at TT) | R09 |
| Cells, slice (estimate) | about 20,800 | 19,521 after synthesis (STAGE_DEPTH 4), reported, not padded | R08 |
| Cells, top's own (estimate) | about 16,000 | 17,085 after synthesis | R09 |
| Outline | slice at 54%, die about 1.4:1 | slice 104.98 x 142.56 um, die 443.2 x 334.8 um (1.32:1) | R08 |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS, top PASS | R09 |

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
| `make signoff`    | the sign-off command on the slice, then on the top                  |
| `make checks`     | the project's own checks beside sign-off (`checks-bad` shows each fail) |
| `make model`      | the Murphi models (needs the Debian package rumur; outside CI)      |
| `make doc-images` | the layout pictures of the documents, from the flow's own          |

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD, Yosys,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`. Only `signoff` gives a sign-off verdict.
