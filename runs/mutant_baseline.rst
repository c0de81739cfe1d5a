Mutant baseline
===============

The mutant check first runs the testbench, with no mutant on, on the RTL as Yosys reads it.
That run fails in ``+test=workload``, although the same run passes on the RTL in Verilator and in the four-state simulator:

::

    ERROR mclk cycle 2994: lookup 0a6e (module 19, line 0a3c3b70540, exclusive, bank 7 set 2b, west cycle 2986)
    answered in cycle 2994 with result 1 state 0 presence 00000000, back-invalidation 3b05fef8300 presence 00100202

A lookup that should hit is answered as a miss with a victim, so a set image seen by the bank differs.
The fix of an unknown predictor address (commit after a9b43e2) did not change it: the same line fails at the same cycle.
The cause is not found yet. The mutant check's note says that Yosys drops delays, and the SRAM models and the clock-gate cell are the places where the RTL and its Yosys reading can order events differently.
Until the baseline passes, no mutant is judged, and ``kythira_sf:mutants`` and ``sf_bank:mutants`` stand in ``signoff/pending``.
Coverage passes (lines, branches and toggles, 3 of 3 items).
