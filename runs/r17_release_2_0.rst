===============================================
R17: Release 2.0, the 1 GHz Grade on One Layout
===============================================

1 Run
=====

R17 is the release run of release 2.0. One layout of each level is built
with the 1 GHz constraints and signed off at both grades by four
configurations: ``ore_slice`` and ``ore_top`` against the 800 MHz limits,
``ore_slice_1ghz`` and ``ore_top_1ghz`` against the 1 GHz limits. Both
levels were rebuilt from the RTL on clean clones under ``/work``, beside
the locked copies, so that the lock check compares them, with empty build
folders, on one host of 15 cores: eight threads for the layout, ``-j 7``
for each of the two sign-off runs of a level in ``make signoff``, side by
side, and ``-j 5`` (slices) and ``-j 6`` (tops) for the ``--release`` runs. It took two
tries, given in the following table.

+------+------------+------------------------------------------------+--------------------------------------------+
| Try  | Commit     | Result                                         | Cause and fix                              |
+======+============+================================================+============================================+
| 1    | 1293b2b,   | make signoff SIGNOFF_ARGS=--record from an     | A slack run of the top at 1 GHz on the     |
|      | then       | empty build, stopped after the slices' runs:   | main build had shown +1.6 ps at            |
|      | d70fe18    | ore_slice and ore_slice_1ghz SIGNOFF PASS (28  | seq_gnt_ready, whose port buffer hold      |
|      |            | checks each). The clone was brought to d70fe18 | repair had turned into a delay cell, and,  |
|      |            | and the top rebuilt. ore_top and ore_top_1ghz  | once that was fixed, -1.4 ps at            |
|      |            | with --record SIGNOFF PASS (29 checks each),   | scan_in[13]. Fix 282796c: both port        |
|      |            | the slices with --release SIGNOFF PASS (29     | buffers in LVT, fixed or larger (+28.1     |
|      |            | checks each, record 17 of 17).                 | ps). The review's fixes (e557f21) came     |
|      |            |                                                | after try 1.                               |
+------+------------+------------------------------------------------+--------------------------------------------+
| 2    | e557f21    | make signoff SIGNOFF_ARGS=--record on a new    | The test suite ran on the same host during |
|      |            | clone and empty build, 157 min, exit 2:        | the top's first half hour, beside four     |
|      |            | ore_slice, ore_slice_1ghz and ore_top SIGNOFF  | sign-off runs, and the kernel killed the   |
|      |            | PASS; ore_top_1ghz SIGNOFF FAIL, its routing   | router's checker for want of memory.       |
|      |            | check's rule run killed by the host's memory   | Nothing was changed. The rerun shared the  |
|      |            | guard; every own check passed but the 1 GHz IR | host with one other sign-off run and the   |
|      |            | sum, which found no top report, and every bad  | own checks, without the test suite.        |
|      |            | input was refused. ore_top_1ghz was run again  |                                            |
|      |            | whole with --record, the own checks again, and |                                            |
|      |            | --release of all four followed.                |                                            |
+------+------------+------------------------------------------------+--------------------------------------------+

The layouts of the two tries are the same: the DEF files and netlists of
both levels are equal byte for byte, and the streams of try 1 differ only
in their record dates, which e557f21 leaves out. Try 2 is the release.
Its ``make signoff SIGNOFF_ARGS=--record`` wrote ``runs/signoff.csv``,
which is committed from it.

2 Verdicts
==========

The verdicts of the sign-off command in try 2 are given in the following
table.

+------------------+--------------------------------------+------------+--------------------------------+
| Configuration    | Run                                  | Checks     | Not applicable                 |
+==================+======================================+============+================================+
| ore_slice        | whole, --record (make signoff)       | 28         | frozen, antenna, rebuilt,      |
|                  |                                      |            | levels, faults, record         |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_slice_1ghz   | whole, --record (make signoff)       | 28         | frozen, antenna, rebuilt,      |
|                  |                                      |            | levels, faults, record         |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top          | whole, --record (make signoff)       | 29         | frozen, antenna, rebuilt,      |
|                  |                                      |            | faults, record                 |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top_1ghz     | whole, --record (make signoff),      | 28 passed  | frozen, antenna, rebuilt,      |
|                  | FAIL: routing's rule run killed for  |            | faults, record                 |
|                  | want of memory                       |            |                                |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top_1ghz     | whole, --record, again               | 29         | frozen, antenna, rebuilt,      |
|                  |                                      |            | faults, record                 |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_slice        | --release                            | 29         | frozen, antenna, rebuilt,      |
|                  |                                      |            | levels, faults                 |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_slice_1ghz   | --release                            | 29         | frozen, antenna, rebuilt,      |
|                  |                                      |            | levels, faults                 |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top          | --release                            | 30         | frozen, antenna, rebuilt,      |
|                  |                                      |            | faults                         |
+------------------+--------------------------------------+------------+--------------------------------+
| ore_top_1ghz     | --release                            | 30         | frozen, antenna, rebuilt,      |
|                  |                                      |            | faults                         |
+------------------+--------------------------------------+------------+--------------------------------+

The lock check compared the limits, the testbench and the model with the
locked copies and passed in every run. Each top's levels check read its
slice's whole run of the same grade (``[[macro]]`` report) on the same GDS.
The slices' ``--release`` runs wrote to folders of their own, so that the
tops' runs still read the recorded ones. The last lines of the
``--release`` runs read:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3223 s                   (ore_slice, --release)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ore_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3190 s                   (ore_slice_1ghz, --release)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ore_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 4489 s                   (ore_top, --release)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ore_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 4990 s                   (ore_top_1ghz, --release)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ore_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Closure at 1 GHz
==================

The first 1 GHz layouts of both levels closed without an RTL change, since
every repair stage works to the 1 GHz period (plan, section 16.1). R16's
slacks less 250 ps had predicted misses of 71 ps in the slice and 152 ps at
the top, with the cells of an 800 MHz repair. Two paths of the top at 1 GHz
were mended in the layout, each from a sign-off timing report on the main
build:

.. code-block:: text

   seq_gnt_ready (in)                 1.0014
   input5824/Y (HB1xp67_ASAP7_75t_R)  1.1096     hold repair's delay cell as port buffer, 108 ps
   ... six gates ...
   u_seq_route.gnt_ready_q[7]/D       1.3131     slack +1.6 ps
   scan_in[13] -> u_slice3/scan_in[1]            slack -1.4 ps, BUFx4f RVT port buffer 141 um from the pin

The port buffer of ``seq_gnt_ready`` is now a fixed ``BUFx4f`` in LVT, and
hold is mended on the branches to the late-clocked grant registers, which
took that path to +28.1 ps. The scan port buffers are ``BUFx12f`` in LVT.
Each level's stages are given in the following table, in ps at SS for
setup and at FF for hold, from the flow's own timing.

+--------+---------------+---------+----------------+------------+-----------+
| Level  | Stage         | Setup   | Hold SS / FF   | Overflow   | Area um2  |
+========+===============+=========+================+============+===========+
| slice  | placed        | +43.3   | +20.9 (ideal)  |            | 3,665     |
+--------+---------------+---------+----------------+------------+-----------+
| slice  | clock tree    | -0.9    | +26.3 / +8.3   |            | 3,833     |
+--------+---------------+---------+----------------+------------+-----------+
| slice  | global route  | +29.1   | +29.5 / +10.4  | 406 tracks | 3,951     |
+--------+---------------+---------+----------------+------------+-----------+
| slice  | routed, ECO   | +51.3   | +25.6 / +8.5   |            | 3,951     |
+--------+---------------+---------+----------------+------------+-----------+
| top    | placed        | -128.6  | -7.2 (ideal)   |            | 3,418     |
+--------+---------------+---------+----------------+------------+-----------+
| top    | clock tree    | -58.2   | +29.0 / +10.0  |            |           |
+--------+---------------+---------+----------------+------------+-----------+
| top    | global route  | met     | +28.2 / +10.1  | 4 edges    |           |
+--------+---------------+---------+----------------+------------+-----------+
| top    | routed, ECO   | met     | +45.1 / +17.2  |            | 3,919     |
+--------+---------------+---------+----------------+------------+-----------+

The top's placed figure misses by more than 5% of the period, on its scan
ports. Their budgets count from the mean clock arrival at the registers,
which only the tree sets, so the placed figure times them against ideal
clocks. The clock-tree stage is the first that times them against the
built tree, and the repair at global routing closed them.

4 Cells, Threshold Flavours and Area
====================================

Synthesis maps to LVT and RVT only, and the timing repairs take SLVT where
a path still misses. The SRAM clock buffers are chosen against the
registers' arrival at both corners with all five in place (plan, section
16.2). The cell figures are given in the following table.

+------------------------------------------+----------------------+----------------------+
| Figure                                   | R16                  | R17                  |
+==========================================+======================+======================+
| Slice cells after synthesis, SLVT share  | 19,521, 1.2%         | 19,891, 0%           |
+------------------------------------------+----------------------+----------------------+
| Top cells after synthesis, SLVT share    | 17,135, 1.0%         | 17,080, 0%           |
+------------------------------------------+----------------------+----------------------+
| Slice cells placed, and taps (flow)      | 26,704, and 2,694    | 25,537, and 2,694    |
+------------------------------------------+----------------------+----------------------+
| Top cells placed (flow)                  | 26,813               | 27,856               |
+------------------------------------------+----------------------+----------------------+
| Slice hold cells (flow)                  | 3,713                | 2,969                |
+------------------------------------------+----------------------+----------------------+
| Top hold cells (flow)                    | 4,160                | 5,215                |
+------------------------------------------+----------------------+----------------------+
| SRAM clocks after the registers, routed, | 19.5 ps, 2.9 ps      | 3.5 ps, -10.4 ps     |
| FF and SS (flow)                         |                      |                      |
+------------------------------------------+----------------------+----------------------+
| SLVT share of the final netlists, slice  | 3.2%, 1.6%           | 2.5%, 4.1%           |
| and top                                  |                      |                      |
+------------------------------------------+----------------------+----------------------+

The leakage of the SLVT cells was summed from the TT Liberty of each cell
(mean over its states, VDD) against its LVT twin, by a one-off script on
the final netlists that is not committed. The slice's SLVT cells leak
22.0 uW more than LVT would, the top's 36.2 uW more, against 31.15 mW and
263.2 mW of virus power at 800 MHz. The head copy of plan section 14 was
not made, so the slice's chains stay at 1,371 flops, which stays the bound
of every chain.

5 Own Checks
============

Every own check passed on the final layouts of try 2 and refused its bad
input. The IR sum at 1 GHz is from the second ``make checks``, after the
rerun of ``ore_top_1ghz``. The other lines are the same in both:

.. code-block:: text

   check-scan               PASS  slice 4 chains of 1371 to 1371 flops; top 36 chains of 1290 to 1371 flops; 72 of 72 clock gates open on scan_en
   check-reset-x            PASS  12 control outputs unknown before reset and known from its last 8 cycles on, rtl and slice netlist (final.v)
   check-flat-timing-800mhz PASS  worst setup 157.8 ps (SS func), worst hold 8.8 ps (FF func), flat over 8 slices, clk 1250 ps in func
   check-flat-timing-1ghz   PASS  worst setup 43.8 ps (SS func), worst hold 8.8 ps (FF func), flat over 8 slices, clk 1000 ps in func
   check-clock              PASS  insertion/skew at SS slice 199/37 ps, top 475/65 ps, flat 474/72 ps (at most 595/100 ps)
   check-slvt               PASS  SLVT slice 2.5% of 25537 cells (final.v), top 4.1% of 27856 cells (final.v) (at most 35%)
   check-utilization        PASS  slice 53.7% (final.def), top widest channel 11.66 um (final.def) (slice 54% +- 1, channels at most 12 um)
   check-ir-sum-800mhz      PASS  VDD 1.41%, VSS 1.22% at 1.25 times 800mhz virus power, slice plus top (at most 3.0%)
   check-ir-sum-1ghz        PASS  VDD 1.74%, VSS 1.51% at 1.25 times 1ghz virus power, slice plus top (at most 3.0%)
   check-virus-power-800mhz PASS  standard cells: virus 51.7 mW, sustained 47.1 mW (1.10 times); with SRAMs 77.3 against 71.7 mW, clk 1.25 ns
   check-virus-power-1ghz   PASS  standard cells: virus 63.6 mW, sustained 57.4 mW (1.11 times); with SRAMs 93.2 against 85.3 mW, clk 1 ns

The outline checks found 0 shapes past the die in both streams and both
LEFs.

6 Worst Paths
=============

The five worst setup paths at SS in ``func`` of each level at each grade,
from the sign-off's timing reports, and of the flat timing at each grade,
from the own check, are given in the following table. Cells are those of
the data path.

+----------------+--------------+------------------------+------------------------------+---------+------------------------+
| Level, grade   | Slack        | Start                  | End                          | Cells   | What limits it         |
+================+==============+========================+==============================+=========+========================+
| Slice, 800 MHz | +192.7 to    | rel_ready (port, 625   | the release buffer's clock   | 5 to 9  | the port's budget      |
|                | +216.0 ps    | ps budget)             | gates and buffer_more[0]     |         |                        |
+----------------+--------------+------------------------+------------------------------+---------+------------------------+
| Slice, 1 GHz   | +65.4 to     | u_cmp_accept.beat_port | g_bank[1..3].u_bank.write_fo | 21 to   | the completion beat's  |
|                | +75.1 ps     | [1]                    | rced and stage_room          | 23      | bank and room decode   |
+----------------+--------------+------------------------+------------------------------+---------+------------------------+
| Slice, 1 GHz   | +67.7 ps     | rel_ready (port, 500   | u_release_walk.g_buffer[1]   | 7       | the port's budget      |
|                |              | ps budget)             | clock gate                   |         |                        |
+----------------+--------------+------------------------+------------------------------+---------+------------------------+
| Top, 800 MHz   | +142.1 to    | seq_gnt_ready (port,   | u_seq_route.gnt_ready_q[7],  | 8 to 9  | the grant readies to   |
|                | +151.1 ps    | 680 ps budget)         | [6], [2], [3],               |         | the slices             |
|                |              |                        | output_skid_num_q[1]         |         |                        |
+----------------+--------------+------------------------+------------------------------+---------+------------------------+
| Top, 1 GHz     | +28.1 to     | seq_gnt_ready (port,   | u_seq_route.gnt_ready_q[7],  | 9       | the grant readies to   |
|                | +30.1 ps     | 544 ps budget)         | [6], [2], [3]                |         | the slices             |
+----------------+--------------+------------------------+------------------------------+---------+------------------------+
| Top, 1 GHz     | +33.6 ps     | seq_req_valid (port,   | u_seq_route.input_skid_queue | 6       | the router's input     |
|                |              | 500 ps budget)         | _q[4]                        |         | skid                   |
+----------------+--------------+------------------------+------------------------------+---------+------------------------+
| Flat, 800 MHz  | +157.8 to    | seq_gnt_ready          | u_seq_route.gnt_ready_q[7],  | 8 to 9  | as at the top          |
|                | +166.5 ps    |                        | [6], [2], [3],               |         |                        |
|                |              |                        | output_skid_num_q[1]         |         |                        |
+----------------+--------------+------------------------+------------------------------+---------+------------------------+
| Flat, 1 GHz    | +43.8 to     | seq_gnt_ready;         | gnt_ready_q[7], [6], [2];    | 6 to 9  | the sequence ports and |
|                | +45.7 ps     | u_slice3 ready[844];   | scan_out[12];                |         | slice 3's scan output  |
|                |              | seq_req_valid          | input_skid_queue_q[4]        |         |                        |
+----------------+--------------+------------------------+------------------------------+---------+------------------------+

At 1 GHz the top is limited by its sequence ports. ``seq_gnt_ready`` feeds
the grant readies to the slices through six gates, which keeps the grant
port at one grant a cycle. ``seq_req_valid`` feeds the router's input skid,
which stays the port register. Its hold is met at its input buffer, which
hold repair made a delay cell (``HB1xp67``), and by delay cells on the
branches to the late-clocked registers, and it keeps +33.6 ps. The slice is limited by the completion beat's
path to the banks' write-forced and stage-room flags, 21 to 23 cells, and
by its release port. The release arbiter's target and drain, R16's worst,
keep +130 and +66 ps at 1 GHz in the project's own timing session.

7 Before and After
==================

The release is set against release 1.3 (R16) in the following table.

+----------------------------------+----------------------+----------------------+----------------------+
| Figure                           | R16 (800 MHz)        | R17, 800 MHz         | R17, 1 GHz           |
+==================================+======================+======================+======================+
| Slice setup SS, hold FF (sign-   | +178.5, +10.1 ps     | +192.7, +8.5 ps      | +65.4, +8.5 ps       |
| off)                             |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Top setup SS, hold FF (sign-off) | +98.3, +16.5 ps      | +142.1, +16.9 ps     | +28.1, +16.9 ps      |
+----------------------------------+----------------------+----------------------+----------------------+
| Flat setup SS, hold FF (own)     | +81.1, +10.6 ps      | +157.8, +8.8 ps      | +43.8, +8.8 ps       |
+----------------------------------+----------------------+----------------------+----------------------+
| Setup at TT and FF, slice (sign- |                      | +308.5, +373.0 ps    | +183.5, +248.0 ps    |
| off)                             |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Setup at TT and FF, top (sign-   | +244.4, +306.7 ps    | +250.7, +308.0 ps    | +136.7, +194.0 ps    |
| off)                             |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Insertion and skew at SS, flat   | 456, 41 ps           | 474, 72 ps           | 474, 72 ps           |
| (own)                            |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Insertion and skew, slice and    | 200/28, 456/28 ps    | 199/37, 475/65 ps    | same                 |
| top (own)                        |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Slice IR, VDD and VSS (sign-off) | 0.50%, 0.33%         | 0.45%, 0.24%         | 0.56%, 0.31%         |
+----------------------------------+----------------------+----------------------+----------------------+
| Top IR, VDD and VSS (sign-off)   | 0.70%, 0.73%         | 0.68%, 0.73%         | 0.83%, 0.91%         |
+----------------------------------+----------------------+----------------------+----------------------+
| IR sum at 1.25 times the virus   | 1.50%, 1.33%         | 1.41%, 1.22%         | 1.74%, 1.51%         |
| (own)                            |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Virus power, slice and top       | 31.18, 263.1 mW      | 31.15, 263.2 mW      | 38.70, 326.4 mW      |
| (sign-off)                       |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Virus and sustained standard-    | 51.2, 46.8 mW        | 51.7, 47.1 mW        | 63.6, 57.4 mW        |
| cell power (own)                 |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| SLVT share, slice and top (own)  | 3.2%, 1.6%           | 2.5%, 4.1%           | same                 |
+----------------------------------+----------------------+----------------------+----------------------+
| LVT share, slice and top (count  | 2.0%, 1.6%           | 3.3%, 2.3%           | same                 |
| of the final netlists)           |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Slice utilization (own)          | 54.8%                | 53.7%                | same                 |
+----------------------------------+----------------------+----------------------+----------------------+
| Cells after synthesis, slice and | 19,521, 17,135       | 19,891, 17,080       | same                 |
| top                              |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Throughput and latency (sign-    | 4, 4, 11 cycles      | 4, 4, 11 cycles      | 4, 4, 11 cycles      |
| off)                             |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Scan chains, slice and top (own) | 1,371, 1,290 to      | 1,371, 1,290 to      | same                 |
|                                  | 1,291                | 1,291                |                      |
+----------------------------------+----------------------+----------------------+----------------------+
| Mutants caught, slice and top    | 29 of 30, 28 of 30   | 29 of 30, 28 of 30   | 28 of 30, 28 of 30   |
| (sign-off)                       |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+

8 Not Checked
=============

- The DRC deck ran on the windows that the sign-off command draws, 36 of
  the slice's 165 and 313 of the top's 1,564. ASAP7 has no LVS deck and
  no antenna rules.
- The decaps' leakage is in no power figure.
- The channel spare groups have no flops, since the slice's chains are
  full.
- Mutant survivors: two at the top at both grades, one in the slice at
  800 MHz and two at 1 GHz. The second slice survivor (the completion
  port's head bit 44 held at 0 in the front head's multiplexer) is caught
  by the bench at 1.25 ns and not at 1.0 ns. No test was added, since the
  bench is locked for the grade.
- The named-path figures of plan section 16.1 come from a timing session of
  the project's own on the routed layouts, not from the sign-off, which
  reads about 20 ps less on the top's ports.
- The views were not read again as a whole in an integrator's tools.
