======================================================
R02 and R03: STAGE_DEPTH 4 and the pool read-data path
======================================================

1 Cause
=======

The first synthesis (R01, commit 21fa0ba) gave 18,439 cells a slice at
``STAGE_DEPTH`` 3, and the sweep gave 17,473, 18,439 and 19,487 cells at 2, 3
and 4. The value 4 comes nearest the estimate of 20,800 cells and was set.
The placed slice then missed setup at SS by 71.6 ps (R02). The worst paths
all started at the pool macro's read data, as the placement report shows:

.. code-block:: text

      slack  levels  start  ->  end
      -71.6   14  u_frag_pool.u_sram.u_ram/rd_out[106]  ->  g_bank[0].u_bank.write_forced/D
      -62.5   15  u_frag_pool.u_sram.u_ram/rd_out[106]  ->  g_bank[3].u_bank.write_forced/D
      -56.8   14  u_frag_pool.u_sram.u_ram/rd_out[106]  ->  g_bank[1].u_bank.stage_room/D
      -36.8   11  u_frag_pool.u_sram.u_ram/rd_out[106]  ->  u_frag_pool.u_sram.u_ram/addr_in[0]
      -31.6   14  u_frag_pool.u_sram.u_ram/rd_out[106]  ->  u_ready_table.clear_seq[4]/D

The pool's next pointer and chain flag decided in the same cycle whether the
walk picked a new queue, and the pick fed the banks' forced-write choice and
the ready table's clear. The pool lies at the east end of the slice and the
banks to the west of it, so the path also crossed the slice. At
``STAGE_DEPTH`` 3 the same logic had closed with 23 ps to spare, because the
smaller staging muxes left a few gate levels less.

2 Fix
=====

The release walk now follows every returning fragment by a pool read at its
own next pointer, decided from registers. A read that turns out not to link
on is dropped, neither released nor freed. The pick pauses while a fragment
that may link on is returning, which costs one idle cycle after a chain of
one to six fragments. Only a returning slot's raw chain flag still cancels
the same cycle's pick. The pool's own pointer enters at the last mux before
the macro (commit beac675).

3 Result
========

The figures before and after the fix are given in the following table.

+-------------------------------------------+------------------+------------------+
| Figure                                    | R02 (before)     | R03 (beac675)    |
+===========================================+==================+==================+
| Slice cells after synthesis               | 19,487           | 19,424           |
+-------------------------------------------+------------------+------------------+
| Placed setup WNS / TNS at SS              | -71.6 / -627 ps  | +110.8 / 0 ps    |
+-------------------------------------------+------------------+------------------+
| Pool ``rd_out`` to bank ``write_forced``  | -71.6 ps, 14     | no path          |
+-------------------------------------------+------------------+------------------+
| Pool ``rd_out`` to pool ``addr_in``       | -36.8 ps, 11     | +568 ps, 4 cells |
+-------------------------------------------+------------------+------------------+
| Empty-queue latency (bench, worst)        | 11 cycles        | 11 cycles        |
+-------------------------------------------+------------------+------------------+
| Sustained completions / releases a cycle  | 4.000 / 4.000    | 4.000 / 4.000    |
+-------------------------------------------+------------------+------------------+

The changed walk was checked by the bench's twelve runs, not by the Murphi
pipeline model, which was written after this change.
