.. ============================================================================
.. index.rst : entry page of the otterburn-irqd documents
.. ============================================================================

===============
otterburn-irqd
===============

``irqd`` is the interrupt distributor for one half of a 128-core server
processor. It takes 256 wired lines and message-signaled interrupts, looks
each up in a 2,048-entry configuration table, and delivers it to one of 64
cores through four hardened redistributor slices (``irqd_slice``) of 16 cores
each. It is built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C, with 19 SRAMs,
memory BIST and scan.

Table 1 names the documents.

========================== ================================================================================
Document                   Contents
========================== ================================================================================
Specification              the design, its two levels, clocks, resets, memories, pipelines, latency and
                           throughput, test, floorplan, power and targets
Ports and registers        ports, messages, registers, and the outcome wherever requests meet, written to
                           verify from
Port budgets               timing budgets of every slice port and the clock latency shared between the
                           levels
Protocol models            the Murphi models of the delivery protocol and the slot pipeline, their sizes
                           and findings
Design review              failing cases found in the plan, their fixes and the runs that cover them
Verification               the benches' runs, surviving mutants with their reasons, and bench checks
                           seen to fail on a changed copy of the RTL
Integration notes          hand-off views, clocks and resets at the boundary, cluster link start-up, BIST
                           and scan
========================== ================================================================================
