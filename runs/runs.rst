===============
Samsun-ORE Runs
===============

1 Table of Runs
===============

Every run that decided something is listed in the following table, failed
ones too. A run is named by the commit of its inputs. Setup and hold are the
worst slack at SS and FF in ps, from the flow's own timing with propagated
clocks after the clock tree and ideal clocks before it. Overflow is the
global router's count of edges over the adjusted capacity. Area is the
standard-cell area in um2, after synthesis for R01 and after the stage named for the others.

+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| Run | Commit    | Level     | Stage reached    | WNS     | TNS    | Hold SS / FF   | Overflow | DRC   | Area   |
+=====+===========+===========+==================+=========+========+================+==========+=======+========+
| R01 | 21fa0ba   | slice     | detailed place   | +23.3   | 0      | -8.0 (ideal)   |          |       | 2,838  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R01 | 21fa0ba   | top       | detailed place   | +83.6   | 0      | -7.4 (ideal)   |          |       | 2,570  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R02 | 21fa0ba + | slice     | detailed place   | -71.6   | -627.5 | -8.0 (ideal)   |          |       | 3,693  |
|     | depth 4   |           |                  |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R03 | beac675   | slice     | detailed place   | +110.8  | 0      | -6.6 (ideal)   |          |       | 3,672  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R04 | c7d99c3   | slice     | clock tree       | +59.4   | 0      | +21.2 / +8.4   |          |       | 3,853  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R04 | c7d99c3   | slice     | global route     | +131.6  | 0      | +37.8 / +11.2  | 58       |       | 3,956  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R04 | c7d99c3   | slice     | routed, ECO, GDS | +142.1  | 0      | +35.9 / +8.6   |          | 0     | 3,956  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R05 | 6411f79   | top       | clock tree       | met     | 0      | +30.8 / +10.0  |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R05 | 6411f79   | top       | global route     | met     | 0      | +31.4 / +10.0  | 8        |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R05 | 6411f79   | top       | routed, ECO, GDS | met     | 0      | +31.1 / +9.9   |          | 0     | 3,609  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R06 | c7d99c3   | slice     | whole sign-off   | +143.9  | 0      | +36.2 / +10.2  |          | 0     | 3,956  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R06 | 6411f79   | flat      | own flat timing  | +85.1   | 0      | +31.1 / +9.9   |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R08 | 923da6f   | slice     | clock tree       | +77.9   | 0      | +26.1 / +9.1   |          |       | 3,965  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R08 | 923da6f   | slice     | global route     | +127.3  | 0      | +32.8 / +11.1  | 201      |       | 4,053  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R08 | 923da6f   | slice     | routed, ECO, GDS | +139.1  | 0      | +26.8 / +7.6   |          | 0     | 4,053  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R09 | 5a845aa   | slice     | whole sign-off   | +151.7  | 0      | +19.7 / +6.7   |          | 0     | 3,974  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R09 | 8853f07   | top       | clock tree       | met     | 0      | +31.3 / +10.0  |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R09 | 8853f07   | top       | global route     | met     | 0      | +29.1 / +10.0  | 2        |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R09 | 8853f07   | top       | routed, ECO, GDS | met     | 0      | +29.3 / +9.8   |          | 0     | 3,630  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R09 | a0d30aa   | slice     | whole sign-off   | +151.7  | 0      | +19.7 / +6.7   |          | 0     | 3,974  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R09 | a0d30aa   | top       | whole sign-off   | +61.4   | 0      | +30.9 / +9.3   |          | 0     | 3,630  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R11 | f27ea18   | slice     | clock tree       | +32.5   | 0      | +22.6 / +8.0   |          |       | 3,895  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R11 | f27ea18   | slice     | routed, ECO, GDS | +105.2  | 0      | +31.0 / +10.9  |          | 0     | 4,060  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R11 | f27ea18   | slice     | whole sign-off   | +125.5  | 0      | +25.0 / +8.7   |          | 0     | 3,982  |
|     |           |           | but record       |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R11 | f2ae25e   | top       | global route     | met     | 0      | +31.5 / +10.1  | 4        |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R11 | f2ae25e   | top       | routed, ECO, GDS | met     | 0      | +50.1 / +18.1  |          | 0     | 3,671  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R12 | 167c140   | slice     | whole sign-off,  | +125.5  | 0      | +25.0 / +8.7   |          | 0     | 3,982  |
|     |           |           | clean rebuild    |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R12 | 167c140   | top       | whole sign-off,  | +57.1   | 0      | +48.7 / +8.6   |          | 0     | 3,671  |
|     |           |           | clean rebuild    |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R13 | 3133093 + | slice     | global route,    | -93.4   | -546.6 | +22.6 / +10.0  | 4,220    |       | 3,994  |
|     | density   |           | first spare mix  |         |        |                |          |       |        |
|     | 0.60      |           | (stopped)        |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R13 | 3133093   | slice     | global route,    | +83.2   | 0      | +31.1 / +11.0  | 2,859    |       | 4,015  |
|     |           |           | density 0.52     |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R13 | e18c8fb   | slice     | whole sign-off,  | +124.5  | 0      | +29.1 / +9.2   |          | 0     | 3,950  |
|     |           |           | clean rebuild,   |         |        |                |          |       |        |
|     |           |           | and --release    |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R13 | e18c8fb   | top       | sign-off, failed |         |        |                |          |       |        |
|     |           |           | electrical       |         |        |                |          |       |        |
|     |           |           | (``rst_n``)      |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R13 | 9d5907c   | top       | sign-off, failed |         |        |                |          |       |        |
|     |           |           | electrical again |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R13 | d3d5016   | top       | --release,       | +89.4   | 0      | +43.1 / +15.6  |          | 0     | 3,818  |
|     |           |           | clean rebuild    |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R14 | ecff75e   | top ECO   | whole sign-off,  | +89.3   | 0      | +42.9 / +15.5  |          | 0     | 3,818  |
|     |           |           | failed levels    |         |        |                |          |       |        |
|     |           |           | (stale slice     |         |        |                |          |       |        |
|     |           |           | report)          |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R14 | ecff75e   | slice     | --release        | +124.5  | 0      | +29.1 / +9.2   |          | 0     | 3,950  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R14 | 08adaaa   | top ECO   | --release,       | +89.3   | 0      | +42.9 / +15.5  |          | 0     | 3,818  |
|     |           |           | failed frozen M1 |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R14 | 29651c5   | top ECO   | --release        | +89.3   | 0      | +42.9 / +15.5  |          | 0     | 3,818  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R15 | 65a5aea   | slice     | make signoff,    | +124.5  | 0      | +29.1 / +9.2   |          | 0     | 3,950  |
|     |           |           | new host,        |         |        |                |          |       |        |
|     |           |           | --release        |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R15 | 65a5aea   | top       | same run         | +89.4   | 0      | +43.1 / +15.6  |          | 0     | 3,818  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R15 | 65a5aea   | top ECO   | same run         | +89.3   | 0      | +42.9 / +15.5  |          | 0     | 3,818  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R16 | b49b0d2   | slice     | make signoff,    | +177.2  | 0      | +30.1 / +10.1  |          | 0     | 4,030  |
|     |           |           | --record, ECO    |         |        |                |          |       |        |
|     |           |           | stage 12 min,    |         |        |                |          |       |        |
|     |           |           | stopped          |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R16 | 6fd304d   | slice     | make signoff,    | +178.5  | 0      | +30.1 / +10.1  |          | 0     | 4,032  |
|     |           |           | --record         |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R16 | 6fd304d   | top       | same run, failed |         |        |                |          |       |        |
|     |           |           | electrical       |         |        |                |          |       |        |
|     |           |           | (``rst_n``)      |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R16 | dc93eab   | slice     | --release        | +178.5  | 0      | +30.1 / +10.1  |          | 0     | 4,032  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R16 | dc93eab   | top       | --release        | +98.3   | 0      | +38.4 / +16.5  |          | 0     | 3,811  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | 08e5719   | slice     | main build,      | +42.9   | 0      | +18.6 / +5.6   |          | 0     | 3,953  |
|     |           |           | 1 GHz, SRAM      |         |        |                |          |       |        |
|     |           |           | clocks judged at |         |        |                |          |       |        |
|     |           |           | SS only          |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | 08e5719 + | slice     | main build, both | +51.3   | 0      | +44.1 / +13.4  |          | 0     | 4,017  |
|     | trial     |           | corners, ECO     |         |        |                |          |       |        |
|     |           |           | hold margin 10:  |         |        |                |          |       |        |
|     |           |           | 4,084 hold       |         |        |                |          |       |        |
|     |           |           | cells, dropped   |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | 1293b2b   | top       | main build,      | +1.6    | 0      | / +16.5        |          |       |        |
|     |           |           | sign-off slack   |         |        |                |          |       |        |
|     |           |           | at 1 GHz         |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | 1293b2b + | top       | main build,      | -1.4    | -1.4   | / +16.6        |          |       |        |
|     | trial     |           | fixed grant port |         |        |                |          |       |        |
|     |           |           | buffer, sign-off |         |        |                |          |       |        |
|     |           |           | slack, failed    |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | 1293b2b   | slice     | make signoff,    | +65.4   | 0      | +24.3 / +8.5   |          | 0     | 3,951  |
|     |           |           | --record, 1 GHz  |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | 1293b2b   | slice     | same run, 800    | +192.7  | 0      | +24.3 / +8.5   |          | 0     | 3,951  |
|     |           |           | MHz              |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | d70fe18   | top       | --record, 1 GHz  | +28.1   | 0      | +44.2 / +16.9  |          | 0     | 3,919  |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | d70fe18   | top       | --record, 800    | +142.1  | 0      | +44.2 / +16.9  |          | 0     | 3,919  |
|     |           |           | MHz              |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | e557f21   | slice     | make signoff,    | +65.4,  | 0      | +24.3 / +8.5   |          | 0     | 3,951  |
|     |           |           | --record, then   | +192.7  |        |                |          |       |        |
|     |           |           | --release, both  |         |        |                |          |       |        |
|     |           |           | grades           |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | e557f21   | top       | same run, 1 GHz  |         |        |                |          |       |        |
|     |           |           | failed routing   |         |        |                |          |       |        |
|     |           |           | (memory)         |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R17 | e557f21   | top       | --record, then   | +28.1,  | 0      | +44.2 / +16.9  |          | 0     | 3,919  |
|     |           |           | --release, both  | +142.1  |        |                |          |       |        |
|     |           |           | grades           |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R18 | 2a2620a   | top       | make signoff,    | +42.6,  | 0      | / +13.2        |          |       | 3,798  |
|     |           |           | --record,        | +170.2  |        |                |          |       |        |
|     |           |           | gatesim failed   |         |        |                |          |       |        |
|     |           |           | (APB response)   |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R18 | main      | top       | sign-off         |         |        |                |          |       |        |
|     | build,    |           | crossings,       |         |        |                |          |       |        |
|     | early     |           | failed (stage 1  |         |        |                |          |       |        |
|     | reset     |           | load)            |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R18 | 4f21a71   | slice     | make signoff,    | +65.4,  | 0      | +24.3 / +8.5   |          | 0     | 3,951  |
|     |           |           | --record, then   | +192.7  |        |                |          |       |        |
|     |           |           | --release, both  |         |        |                |          |       |        |
|     |           |           | grades           |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+
| R18 | 4f21a71   | top       | --record, then   | +16.8,  | 0      | +45.2 / +16.5  |          | 0     | 3,851  |
|     |           |           | --release, both  | +141.8  |        |                |          |       |        |
|     |           |           | grades           |         |        |                |          |       |        |
+-----+-----------+-----------+------------------+---------+--------+----------------+----------+-------+--------+

The DRC column gives the router's own markers, and for the sign-off rows
the kit's DRC deck in the sign-off command, beyond the classes a stock
block also has.

2 Records
=========

The runs that decided something have short records.

- R01 to R03: STAGE_DEPTH 4 and the pool read-data path (r02_depth4_pool_path.rst).
- R04 to R06: first layouts to GDS, the slice's sign-off run and the own checks (r04_first_signoff.rst).
- R08: the slice's power grid, SRAM clock lead and utilization (r08_slice_grid_and_clock.rst).
- R09: the whole sign-off runs of both levels (r09_signoff.rst).
- R11: the outline at 1.37:1, the bumps at 50 um with the M8 and M9 grid,
  the slice grid at its edges and the balanced scan chains
  (r11_outline_bumps_scan.rst).
- R12: the release run, ``make signoff`` from a clean checkout, with the
  release bars, the virus run and the IR reports (r12_release.rst).
- R13: the release run of release 1.1 with the spare cells, the decap
  fill and every shape inside the outline, in three tries
  (r13_spares.rst).
- R14: the release run of release 1.2, the ``PARITY_SLICES`` ECO on the
  routed top of release 1.1 (r14_parity_slices_eco.rst).
- R15: ``make signoff`` with the release bars as one command on a new
  host from an empty build folder, release 1.1 rebuilt and release 1.2's
  ECO on it (r15_new_host.rst).
- R16: the release run of release 1.3, ``PARITY_SLICES`` in the base
  layers and spare groups in the slices' SRAM channels, in three tries
  (r16_release_1_3.rst).
- R17: the release run of release 2.0, one layout of each level built for
  1 GHz and signed off at both grades, in two tries
  (r17_release_2_0.rst).

3 Test Suite
============

R07 ran ``make test`` through ``.ci/run`` on a clean clone of commit
66656d2 with an empty home folder. It passed in 21 min 41 s, of which the
top's mutants took 807 s (all bars met) and the bench 127 s. The slice's
global placement passed the floorplan check, with the chain lengths
printed as open, and its netlist was proved equivalent to the RTL. The
early sign-off passed its checks at both levels.

R10 ran ``make test`` in the same way on a clean clone of commit 866def3,
with coverage now in the suite. It passed in 16 min 22 s: bench 96 s,
coverage 339 s (100% of lines and branches), mutants 639 s (28 of 30 and
20 of 20 at the top). A first try on commit 2e201d8 failed in the
floorplan check, which still held the global placement to 54% after the
core had been sized for 54% after routing (50.1% placed). The check was
mended in b7508c6. The lock check is not applicable in a clone with no
locked copies beside it. The suite passed again on commit db10cdf, the last of
the session, in 16 min 14 s.

R12 ran ``make signoff`` on a clean clone of commit 167c140 (88 min; see
its record). The suite ran through ``.ci/run`` on a clean clone of commit
fa6df09 with an empty home folder and passed in 19 min 10 s, while two
sign-off runs shared the host. The lock check is not applicable in that
clone, which has no locked copies beside it. It passed again on commit
438a225, the last before the release tag, in 18 min 29 s on an otherwise
quiet host.

R13's suite ran through ``.ci/run`` on a clean clone of commit d3d5016
with an empty home folder and passed in 20 min 47 s, while the release
run's top flow and sign-off shared the host, and again on commit 8b4670f,
the last before the release tag v1.1, in 15 min 49 s.

R14's suite, with the ECO configuration's lock, design and bench checks
on the patched copy, ran through ``.ci/run`` on a clean clone of commit
29651c5 with an empty home folder and passed in 20 min 14 s, while the
ECO's release sign-off shared the host. The ECO's checks took about 2.5
minutes of it (bench 146 s). The lock check is not applicable in that
clone. It passed again on commit cc43ab6, after the equivalence jobs took
their shared keys from one template, in 18 min 54 s.

R15's suite ran through ``.ci/run`` on a clean clone of commit 65a5aea,
the tag ``v1.2``, with a home folder of its own, and passed in 17 min
53 s, while the release run R15 shared the host, and again on commit
c2cf0a3, which adds the R15 record, in 18 min 16 s on an otherwise quiet
host.

R16's suite ran through ``.ci/run`` on a clean clone with a home folder of
its own. On commit b49b0d2 it passed in 30 min 31 s, of which the slice's
ECO stage took 680 s, while R16's first try shared the host. The fix in
6fd304d brought that stage to 15 s, and the suite passed on 6fd304d in 18
min 59 s while R16's second try shared the host, and on d3ffc0c in 18 min 18 s
while the top's ``--release`` run shared it. The suite no longer holds the
ECO configuration's checks.

R17's suite, with the lock and design checks of all four configurations
and their four early runs, ran through ``.ci/run`` on a clean clone with a
home folder of its own. On commit e557f21 it passed in 22 min 11 s while
four sign-off runs of R17 shared the host, and it took the host's memory
with them, so that the kernel stopped the router's checker in one of those
runs (R17 record, section 1). On commit 68c3bdf it passed in 17 min 12 s
while one sign-off run and the own checks shared the host.

R18's suite, with the APB reset check and its bad inputs, ran through
``.ci/run`` on a clean clone of commit c67f7a8 with a home folder of its
own and passed in 11 min 8 s, while R18's record run shared the host, and
on commit 0e1910f, which holds R18's records, in 9 min 57 s on an
otherwise quiet host.
