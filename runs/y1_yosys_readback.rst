.. ============================================================================
.. y1_yosys_readback.rst : mutant runs on the RTL as Yosys reads it
.. ============================================================================

======================================
Y1: mutant runs on the Yosys read-back
======================================

The mutant check first runs every bench run, with no mutant on, on the RTL as
Yosys reads it and writes it back as Verilog. There every slice run except
``+test=credits`` failed, while the same sources passed when built directly::

    ERROR cycle 5757: ACTIVATE of ID 572 at core 8 with priority 0 group 0,
    expected priority 121 group 1

A trace of the mirror macro's writes showed each PRIORITY writing 0 into its
entry. A ten-line module with ``o[8*s.id[4:0] +: 8] = s.value`` reproduced it:
Yosys writes the variable-index write as a part-select of a narrow wire with a
negative base, which Icarus reads correctly and Verilator reads as zeros.

The fix is to write each variable-index assignment as a loop over constant
indices with a compare. The top's writes are rewritten, and the top bench
then passed all its runs on the read-back with a corrected copy of the slice.
Parts of the slice are still to be rewritten, so both mutant checks stay open
with a 'tool:' reason, and the plain-RTL bench stands in.

Outcome
=======

The remaining writes of the slice (the pending merge, the mirror entry write,
the quarter best banks and five in the private engine) were rewritten the same
way. Yosys's Verilog of the slice then holds no negative-base part-select, and
the mutant baseline passes at both levels. Table 1 gives the mutant verdicts
on the frozen slice RTL, from ``signoff run ... --only
lock,design,bench,mutants`` at four threads.

.. list-table:: Table 1 Mutant verdicts after the rewrite
   :header-rows: 1

   * - Level
     - Over all modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time
   * - irqd_slice
     - 27
     - 19
     - 195 s
   * - irqd
     - 20
     - 14
     - 1,452 s

Both 'tool:' rows are gone from ``signoff/pending``. The top's row stays, as
a miss of its bench, until its survivors are caught.
