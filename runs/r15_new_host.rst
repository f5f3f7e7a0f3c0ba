===================================================
R15: Release 1.2 Rebuilt on a New Host, One Command
===================================================

1 Run
=====

R15 ran ``make signoff SIGNOFF_ARGS=--release`` as one command on commit
65a5aea (the tag ``v1.2``), on a host that had not run the project before,
with an empty build folder: one host of 15 cores, eight threads for the
layout and ``-j 8`` for the sign-off command. The command rebuilt the slice
and the top of release 1.1 from the RTL, signed both off with the release
bars, ran every own check and its bad input, then built the
``PARITY_SLICES`` ECO on the rebuilt top and signed it off with the release
bars. It ended with exit status 0 after 7,969 s (133 min). The test suite
ran beside it through ``.ci/run`` on a clean clone of the same commit, with
a home folder of its own, and passed in 1,073 s (17 min 53 s).

R14 had run the parts of ``make signoff`` one by one on release 1.1's
databases from R13 (R14, section 7). R15 runs it whole, from committed
files only.

2 What It Shows
===============

- The rebuilt top of release 1.1 is R13's: ``make eco-base`` found its
  final DEF and netlist equal, by their SHA-256 digests, to those recorded
  for release 1.1 in the ECO's folder, and took them as the ECO's start.
- The ECO repeated R14's mapping: 82 spare cells used, 136 nets touched,
  142 nets rerouted, no routing violation, and the same slack before and
  after as in R14 (section 3).
- The three ``--release`` runs compared every recorded figure with
  ``runs/signoff.csv`` and passed: slice record 17 of 17 (R13), top
  record 19 of 19 (R13), ECO record 19 of 19 (R14). No figure in the
  documents changes.

3 Lines of the Run
==================

Sign-off command, one line a level (the ``figures:`` lines are cut to
their timing and power fields):

.. code-block:: text

   ore_slice    period_ns=1.25 setup_slack_ns=0.1245   hold_slack_ns=0.009243 power_mw=31.178
   SIGNOFF PASS ore_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ore_top      period_ns=1.25 setup_slack_ns=0.089449 hold_slack_ns=0.015584 power_mw=262.96
   SIGNOFF PASS ore_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ore_top_eco  period_ns=1.25 setup_slack_ns=0.089338 hold_slack_ns=0.015481 power_mw=262.85
   PASS  drc          3 of 3 items passed, 3092 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ore_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO script's summary:

.. code-block:: text

   eco: 82 spare cells used, 136 nets touched, 142 nets rerouted
   eco: route 0 violations, 0 wiring faults
   eco: setup slow 72.3 -> 72.3 ps, hold slow 44.6 -> 44.5 ps
   eco: setup fast 314.6 -> 314.6 ps, hold fast 16.6 -> 13.7 ps
   PASS except: the 92 cells that the ECO rewired are those listed

Own checks on the release levels (each also refused its bad input):

.. code-block:: text

   check-scan               PASS  slice 4 chains of 1371 to 1371 flops; top 36 chains of 1286 to 1371 flops; 72 of 72 clock gates open on scan_en
   check-reset-x            PASS  12 control outputs unknown before reset and known from its last 8 cycles on, rtl and slice netlist (final.v)
   check-flat-timing        PASS  worst setup 72.3 ps (SS func), worst hold 10.0 ps (FF func), flat over 8 slices
   check-clock              PASS  insertion/skew at SS slice 200/41 ps, top 483/42 ps, flat 483/78 ps (at most 595/100 ps)
   check-slvt               PASS  SLVT slice 2.3% of 25732 cells (final.v), top 0.6% of 27262 cells (final.v) (at most 35%)
   check-utilization        PASS  slice 53.7% (final.def), top widest channel 11.66 um (final.def)
   check-ir-sum             PASS  VDD 1.43%, VSS 1.25% at 1.25 times virus power, slice plus top (at most 3.0%)
   check-virus-power        PASS  standard cells: virus 51.3 mW, sustained 47.1 mW (1.09 times); with SRAMs 77.1 against 71.9 mW
   checks: 8 passed, 0 failed

Own checks of the ECO (the layer comparison, the base, exception and guard
checks, both proof links and the patched bench each refused their bad
input in the same run):

.. code-block:: text

   PASS layers: changed none; unchanged M1
   LEF ore_top.lef: 4302 rectangles, 0 past the outline
   equivalence: equiv_synth EQUIVALENT, equiv_final EQUIVALENT (exit 0); equiv_bad NOT EQUIVALENT (exit 1)
   eco-gatesim: registers PASS
   eco-gatesim: parity_slices PASS
   check-scan               PASS  slice 4 chains of 1371 to 1371 flops; top 36 chains of 1286 to 1371 flops; 72 of 72 clock gates open on scan_en
   check-flat-timing        PASS  worst setup 72.3 ps (SS func), worst hold 10.0 ps (FF func), flat over 8 slices
   check-clock              PASS  insertion/skew at SS slice 200/41 ps, top 483/42 ps, flat 483/78 ps (at most 595/100 ps)
   check-ir-sum             PASS  VDD 1.42%, VSS 1.25% at 1.25 times virus power, slice plus top (at most 3.0%)
   check-reset-x            PASS  12 control outputs unknown before reset and known from its last 8 cycles on, ECO netlist
   checks: 5 passed, 0 failed

The equivalence line sums up the verdicts of the three proofs, each a line
of its own in the run's log; the other lines are copied as the run printed
them, some cut at the end.

4 Partition Views
=================

The sign-off command's notes on closing (``signoff help closing``) now
say that a partition's timing view is to be written in a session that
holds one corner alone, since with several corners loaded the fast view
takes the slow delays and hides hold misses at the top. The flow was read
against it and already writes them so: each of the slice's three views
(slow, typical, fast) and each of the top's hand-off views comes from a
session with one corner's libraries, from constraints without
``set_driving_cell``, and the top is built from the routed slice's views,
not the placed ones. Nothing was changed for it. No pending row has a
reason that starts with ``tool:``, so none was tried again.

5 Not Checked
=============

- The slice's and the top's GDS were not compared with R13's by digest;
  only the top's final DEF and netlist were (section 2). The sign-off's
  record comparison covers the slice's figures.
- The open items of R14 (section 7 of its record) stand unchanged.
