Mutant baseline
===============

The mutant check first runs the testbench, with no mutant on, on the RTL as Yosys reads it.
That run failed in ``+test=workload``, and also in ``backpressure``, ``sameset`` and ``stride``, although every run passes on the RTL in Verilator and in the four-state simulator:

::

    ERROR mclk cycle 2994: lookup 0a6e (module 19, line 0a3c3b70540, exclusive, bank 7 set 2b, west cycle 2986)
    answered in cycle 2994 with result 1 state 0 presence 00000000, back-invalidation 3b05fef8300 presence 00100202:
    way 2 is not a possible victim (candidates: 3)

Cause
-----

Both builds use the kit's SRAM and clock-gate models, so we logged every enabled access at the SRAM pins in each build of ``+test=workload`` and compared the logs.
They first differ at 920 ns (near mclk cycle 1058), in the first predictor training write of the run:

::

    RTL          u_bank4.u_predictor.g_table[0].u_ram.u_ram  we=1 a=1b wd=22232222
    Yosys read   u_bank4.u_predictor.g_table[0].u_ram.u_ram  we=1 a=1b wd=22202222

The entry in slot 3 should step from 2 to 3, and it is cleared instead.
``step_entry`` in ``sf_bank_predictor`` writes the entry as ``result[4 * slot +: 4] = {1'b0, stepped}``.
Yosys writes the shifted value as a part-select with a negative base, ``value[$signed(-4 * slot) +: 32]`` of a 4-bit ``value``, and Verilator 5.046 reads it as if the base were 0 (it warns SELRANGE on all 16 of them, two tables in eight banks).
The stepped value then lands in slot 0, outside the mask of its own slot, so every trained entry outside slot 0 becomes 0.
A small module with that select gives ``00000003`` for every slot in Verilator, while Icarus Verilog gives ``xxxx3xxx`` for slot 3, as the language requires.
The wrong entries change the life estimates, the counts in the banks drift away from the model, and the first error the testbench sees is the victim at cycle 2994.

The RTL is correct.
With only those 16 selects rewritten as left shifts in Yosys's netlist, all 11 runs pass, and ``+test=workload`` prints exactly what it prints on the RTL.
Nothing else differs between the two builds, since the RTL has no delay and both use the same SRAM and clock-gate models.

Fix
---

``step_entry`` now writes the stepped entry with a loop over the eight slots and a constant part-select in each (commit after b2dd794), so synthesis output has no negative-base select.
Synthesis maps both forms to the same gates: the partition's netlist is identical byte for byte, so no layout changed.
For the first counts below, ``sf_bank_predictor`` was instead listed under ``[[mutants.keep]]``, which simulates it as written and draws no mutant inside it; with the RTL rewritten that entry is gone, and the predictor is mutated like every other module.

With the baseline passing, the first count was 20 of 30 over all modules at the top, short of 26.
Most survivors sat in banks that no directed run visited, because each of those runs works on one bank.
The testbench now repeats the directed cases in every bank:

* ``+test=parity``: in each bank, way 5 fails under a hit, an exclusive line is allocated into way 8 of the failed set, its notice leaves it exclusive to the other modules, and the failed line misses.
* ``+test=sameset``: in each bank, victims past the pointer in a set below 128, a notice that trains the predictor down (read back through ENTRY), and a full set renewed by hits, with a hit in the cycle before a miss and a failed word that holds a high count.
* ``+test=starve``: in each bank, 20 notices into a lookup stream, each of which must return its credit within 40 cycles (16 at most on the RTL), and eight ENTRY reads while single lookups reach the bank.
* ``+test=ordering``: in each bank, a lookup that comes with the notice of its line behind one or two queued lookups, 20 times, so that every lookup queue entry holds one.
* ``+test=resets``: after each of eight mesh resets, the first responses of a half come from its first and last bank in the same cycle.

A lookup sent while an ENTRY read is in progress is no longer counted as uncontended, since the read may take its slot.
The 11 runs take 12.3 s together on the RTL and 19.7 s on Yosys's reading.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Baseline
     - All modules (26 of 30)
     - Control logic (14 of 20)
   * - top, before
     - fails in 4 runs
     - not judged
     - not judged
   * - top, predictor kept
     - passes
     - 20
     - 18
   * - top, tests in every bank
     - passes
     - 26
     - 20
   * - partition, predictor kept, first tests
     - passes
     - 24 (2 proved equivalent)
     - 18
   * - partition, tests in every bank
     - passes
     - 27 (2 proved equivalent)
     - 18
   * - top, predictor rewritten, no module kept
     - passes
     - 25
     - 20
   * - partition, predictor rewritten, no module kept
     - passes
     - 27 (2 proved equivalent)
     - 18
   * - top, training and pointer cases
     - passes
     - 27
     - 20
   * - partition, training and pointer cases
     - passes
     - 27 (2 proved equivalent)
     - 19

With the predictor mutated as well, the partition passed both bars and the top fell one short of 26.
The new survivor was the predictor's training register held full (``take`` stuck at 1 in bank 2), which drops a training that arrives outside a write slot.
Before the rewrite the top's survivors were a victim compare and a forwarded count that only matter when every line of a full set holds a count of 2 or less (which needs a predictor region trained up for each line), the pointer compare of one set of 256 in bank 2 (it shows only with victims in set 7e and then in set fe), and a clock gate's test pin, which the testbench holds low.
The partition's survivors are the start value of one notice slot's pass count (the notice then issues after two lookups, which the interface allows), a count compare of way 0 that shows only at a count of 2, and a ready term that is probably equivalent.
Its control survivors are the pointer compare of one set and the dead-hit term of way 7.

Training and pointer cases
--------------------------

We added two cases for the survivors in bank 2:

* ``+test=sameset``: in each bank, a notice that empties its way while ten lookups of the bank follow one per cycle, at four offsets into the burst.
  At offsets 0 and 2 the training reaches B3 in a read slot with the training register empty, so the design holds it for a later write slot, and the next line allocated from the region must hold count 5 (read back through ENTRY).
  With ``take`` held at 1 the training is dropped and the line holds 3.
* ``+test=latency``: twelve misses and one victim in every set of every bank, in increasing set order.
  Ways 0 to 7 then hold count 7, so the victim is the way at the set's pointer, and a pointer write that also lands in a higher set shows when that set gives up way 1 instead of way 0.

The reference model already predicts both exactly, since each training stands alone between two idle periods and every set keeps its own pointer, so only the testbench changed.
Both mutants are now caught:

::

    13  test=sameset  entry read: bank 2 set 53 way 0 reads 800000803be1695e failed 0,
                      expected 800000805be1695e (count 5..5) failed 0
    24  test=latency  lookup 67ba (module 14, line 3e00f533b20, shared, bank 2 set fe, west cycle 30357)
                      ... back-invalidation 1e9a681d9a0 presence 00000008: way 1 is not a possible victim (candidates: 0)

The top now catches 27 of 30 over all modules and 20 of 20 in the control logic, so the ``kythira_sf:mutants`` row left ``signoff/pending``.
Its survivors are the victim compare in bank 3 and the forwarded count in bank 5, which both need every line of a full set at a count of 2 or less, and the clock gate's test pin.
The partition still catches 27, with the same three survivors as before, and its control count rises to 19, since the pointer compare of one set is now caught and only the dead-hit term of way 7 survives.
Measured as CPU time in the simulator's own reports, the 11 runs now take 17.2 s together on the RTL and 27.4 s on Yosys's reading, against 10.9 s and 17.4 s in the previous mutant check, and the longest, ``+test=sameset``, takes 5.6 s.

The partition's baseline was not rerun before the fix; its pending row gave the same failure as the top's.
The mutant check was run with ``--only mutants`` at both levels, and ``bench`` and ``coverage`` at the top after the last testbench change (lines 99.7%, branches 99.1%).
Gate-level simulation and the rest of sign-off were not run.
