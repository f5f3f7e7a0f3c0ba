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

**Not signed off.** The sign-off command's verdict is FAIL at both levels;
every miss is listed in `signoff/pending` and `tb/pending` with its figure
and cause. RTL freeze has not been declared.

## Targets and results

The targets are the specification's. Each figure names the run that made it
(see `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,250 ps | slice +143.9 ps (sign-off); flat top with slices +85.1 ps (own check) | R06 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | slice +10.2 ps (sign-off); flat +9.9 ps (own check) | R06 |
| Both modes (func, shift) | clean | slice clean in both at SS, TT, FF (sign-off); flat shift +379 ps setup | R06 |
| Sustained throughput | 4 completions and 4 releases a cycle (locked goal 3.96) | 4.000 and 4.000 (RTL bench; not yet on the final netlist) | R06 |
| Completion to release, empty queue | at most 12 cycles | 11 (10 single-beat) | R06 |
| Clock insertion from the `clk` pin | at most 595 ps | slice 207 ps, top 463 ps, flat 462 ps | R06 |
| Clock skew, both levels | at most 100 ps | slice 70 ps (21.9 over registers), top 37 ps, flat 89 ps | R06 |
| SLVT share at each level | at most 35% | slice 1.3%, top 4.1% | R06 |
| Static IR at 1.25 times the virus power, whole block | at most 3% per rail (0.75% slice, 2.25% top) | **missed**: slice alone 1.23% VDD, 6.25% VSS at the virus power; top not measured with slice power on the final grid | R06 |
| Slice utilization | 54% | **56.7%** after routing (52.9% placed) | R04 |
| Top channels | at most 12 um | 11.66 um | R05 |
| Cells, slice (estimate) | about 20,800 | 19,521 after synthesis (STAGE_DEPTH 4) | R04 |
| Cells, top's own (estimate) | about 16,000 | 16,952 after synthesis | R05 |
| Virus against sustained standard-cell power | virus higher | 50.2 against 45.6 mW (estimate at TT, on the layouts before R04) | R04 |
| Sign-off verdict | SIGNOFF PASS at every level | slice FAIL (mutants, ir, record); top not run whole | R06 |

## Use

The test suite, which continuous integration runs, is

    make test

It runs the sign-off command's lock, design, bench and mutant checks, the
layout flow of the slice through global placement with the floorplan check
and the equivalence proof of that netlist, and the early sign-off of both
levels. Other targets:

| Target            | What it does                                                        |
|-------------------|---------------------------------------------------------------------|
| `make slice-final`| slice from RTL to routed database, GDS and views                    |
| `make top-final`  | top from RTL to routed database and GDS, with the slice             |
| `make handoff`    | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels             |
| `make signoff`    | the sign-off command on the slice, then on the top                  |
| `make checks`     | the project's own checks beside sign-off (`checks-bad` shows each fail) |
| `make model`      | the Murphi models (needs the Debian package rumur; outside CI)      |

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD, Yosys,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`. Only `signoff` gives a sign-off verdict.
