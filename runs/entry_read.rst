Entry read mended, every level laid out again (release 4.1)
===========================================================

An ENTRY_CMD write reads one entry of one bank into ENTRY_LO, ENTRY_HI and ENTRY_STATUS.
The register block asks the bank for it in two operations, the low word and then the high word, and the bank took each as a read of its own.
A notice or lookup of the bank could issue between the two, and then ENTRY_LO came from the entry before it and ENTRY_HI and ENTRY_STATUS from the entry after it.
The interface note asks for one entry, so every part built from this RTL was wrong: the 1.15 GHz part as shipped, the 1.25 GHz grade, the six-way part with revision A1, and the lp stepping.

Test before the mend
--------------------

The testbench gained ``+test=entryrace`` in every design file (commit 9c2453c).
It sets up 48 lines for each kind of race, each alone in an untouched set, and sends the racing flit at each mclk offset from the ENTRY_CMD address phase to two cycles past the write's end (0 to 34).
The three registers must together equal the model's entry just before or just after the racing operation.
On the RTL before 5fec057 the run failed at offsets 4 to 10 in every configuration tried (12 ways, six ways, ``SF_LP`` and A1), for example::

    ERROR mclk cycle 936: ENTRY read raced by a notice from the last holder at offset 4 (write ended by 29):
      bank 4 set b3 way 0 read ENTRY_LO 3ac1a849 ENTRY_HI 00000000 ENTRY_STATUS 0,
      expected ENTRY_LO 3ac1a849 ENTRY_HI 00000040 ENTRY_STATUS 0 before it
      or ENTRY_LO 32c1a849 ENTRY_HI 00000000 ENTRY_STATUS 0 after it

That word is exclusive with no module present and has a wrong parity bit, which no state of the set ever held.

Mend
----

``sf_bank_response.sv`` keeps the high word and the failed flag of the first read in 33 flops and returns them for the second (commit 5fec057), so the three registers hold the entry that the first read found.
The second bank read still takes a slot, and its data is not used.
A single read in the register block would save that slot, but it changes the top and the register block hunks of A1's patch, and the partition change alone closes the fault.
With the mend every configuration passes ``entryrace`` at the seeds tried (1 to 21 at 12 ways, 1 to 9 at six ways, 1 to 5 with ``SF_LP`` and in A1).

Sign-off's mutant check drew the new logic once at each partition: the low read's condition stuck at 1 in the logic of ``mt_failed``.
It survives, and no test can catch it at the slice's ports: the pin then follows the B3 stage in cycles without an entry read, and the high read's branch still sets it before the register block samples it.
The four races all put an operation of the read line between the two bank reads, so a partition that took the high half from whatever operation passed B3 last would also have passed them.
A fifth kind of race reads a line held by module 7 while a read of an untouched set of the same bank goes by, and the entry must come back as it was (commit 7202d5b).
With the low read's branch forced in every cycle in a scratch copy, so that all four kept and pin registers reload, it fails at offsets 4 or 5 to 10, and it passes on the mended RTL.
That commit came after the whole sign-off run below, which therefore ran the four races only.

What the mend moved in the layouts
----------------------------------

The partition changes, so every partition level is synthesized and laid out again, and every top with it, since a top's synthesis and layout read its partitions' timing views.
Three things followed that the RTL change alone did not show.

* The 1.15 GHz top and the six-way top placed their pins by region at the floorplan, and the pin placer follows the netlist. Rebuilt, the 1.15 GHz top moved 476 pin shapes against release 1.1's abstract and the six-way top 257 against release 3.0's, so the chip's floorplans would have changed. Every top now places its pins from a table of its released abstract (commit e01fe2b): release 1.1's for the 1.15 GHz, 1.25 GHz and lp tops, and release 3.0's six-way abstract, written from a fresh build of 5989f77, for the six-way top and A1. ``make abstract-released``, ``abstract-fast``, ``abstract-lp``, ``abstract-w6`` and ``lef-a1`` pass.
* A1's metal patch queries the cells of release 3.0's routed six-way top. On the new top its first query stopped (``patch: rebuffer4420 is BUFx2_ASAP7_75t_R, expected AND4``), since the counter clear's next state is an AND5 there. The part's masks are all new in any case, so A1 is now laid out by the six-way top's own stages from its patched netlist (commit 7f85cfa), with A0's abstract, and keeps its own 152 spares. The metal stages stay in ``flow/a1_metal.mk`` and run at commit 5989f77.
* The 1.25 GHz top's timing model reads ``u_bank4``'s twelve scan outputs up to 10.67 ps later than flat timing at SS, against our check's 10 ps (``make model-check-fast``). Every other port of that top is within 8.84 ps, and every other part's model passes. It is listed in ``signoff/pending``, and its cause is not traced.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 452ea92, with an empty home folder, and ended with exit 2 after 16,446 s (274 minutes).
It built the four chains side by side (19 minutes) and ran the eleven whole sign-off runs one at a time.
While it signed off ``sf_bank_eco``, a clean-clone ``.ci/run`` that we had started beside it ran the machine out of memory, and the kernel ended that sign-off run before it wrote its report.
``kythira_sf_eco`` then failed its power, IR and levels checks, which read the partition's report, and passed the other 26.
Both ECO configurations were signed off again in the same clone, one at a time, after the eleventh run (``signoff run signoff/CONFIG.toml --record``), and ``make ir-sum-eco``, which had failed for want of their reports, was run again after them.

::

    SIGNOFF PASS sf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kythira_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL kythira_sf_eco (not signed off): 26 passed; failed: power, ir, levels; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS sf_bank_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kythira_sf_fast: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS sf_bank_w6: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kythira_sf_w6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kythira_sf_w6_a1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS sf_bank_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kythira_sf_lp: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    (again)
    SIGNOFF PASS sf_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kythira_sf_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check was not applicable in the clone, which has no lock folder beside it, and CI's bench steps compared the lock in the working checkout.
Our own checks in the same run passed but two: ``model-check-fast``, the miss in ``signoff/pending`` above, and ``ir-sum-eco``, which ran before the ECO reports existed and passed after them (VDD 0.390% + 1.982% = 2.372%, VSS 2.357%).
The lp pair's floors all hold (partition +24.2 ps and top +98.8 ps setup on sign-off's kind of parasitics, flat +43.6 ps, hold +13.1 ps and +13.6 ps, flat hold in shift mode +13.2 ps).

.. list-table:: Sign-off's main figures, release 4.0 against release 4.1 (``runs/signoff.csv``)
   :header-rows: 1

   * - Configuration
     - Setup at SS, ps
     - Hold at FF, ps
     - Power, mW
     - Synthesized cells
   * - ``sf_bank``
     - +48.7 to +30.2
     - +12.6 to +14.2
     - 79.45 to 79.95
     - 30,889 to 30,953
   * - ``kythira_sf``
     - +11.1 to +69.1
     - +14.5 to +13.4
     - 640.95 to 645.11
     - 12,313 to 12,227
   * - ``sf_bank_eco``
     - +25.7 to +22.3
     - +12.7 to +14.4
     - 79.56 to 80.06
     - 30,889 to 30,953
   * - ``kythira_sf_eco``
     - +34.4 to +56.2
     - +14.6 to +13.4
     - 641.92 to 646.13
     - 12,313 to 12,227
   * - ``sf_bank_fast``
     - +27.1 to +27.2
     - +13.3 to +13.6
     - 84.22 to 84.52
     - 31,057 to 30,935
   * - ``kythira_sf_fast``
     - +40.2 to +48.4
     - +14.5 to +13.9
     - 680.29 to 682.49
     - 12,068 to 12,331
   * - ``sf_bank_w6``
     - +32.9 to +42.5
     - +14.5 to +13.7
     - 46.53 to 46.68
     - 21,674 to 21,572
   * - ``kythira_sf_w6``
     - +60.4 to +89.1
     - +14.5 to +14.3
     - 377.72 to 379.21
     - 12,035 to 12,219
   * - ``kythira_sf_w6_a1``
     - +43.4 to +50.3
     - +14.5 to +14.6
     - 377.73 to 378.97
     - 12,104 to 12,234
   * - ``sf_bank_lp``
     - +41.1 to +26.5
     - +13.1 to +13.1
     - 46.10 to 46.21
     - 31,288 to 31,219
   * - ``kythira_sf_lp``
     - +77.5 to +99.3
     - +13.6 to +13.6
     - 374.51 to 375.76
     - 12,032 to 12,048

The frozen 1.15 GHz top moved most, from +11.1 to +69.1 ps of setup slack. Its netlist, placement and repair all differ from release 4.0's, and we did not trace which of them gave the margin.

Not run or not checked
----------------------

* The whole sign-off run is of commit 452ea92. The fifth race (7202d5b) and this record came after it. CI's steps ran the bench, coverage and mutant checks on the fifth race at the released, six-way, A1 and lp configurations, and the bench alone at the 1.25 GHz pair; no gate-level simulation ran it.
* ``.ci/run`` was not timed alone for this release. A clean-clone run of 6deaf0c (the files of 7202d5b) passed its selftest and six bench steps beside the sign-off run and was then stopped, since it had run the machine out of memory. Its other 140 steps ran one at a time at low priority in a working build whose final DEF files equal the release clone's, and passed; the two proofs of the lp partition ran out of their time budget at that priority and passed when run again alone.
  That build still held a router report of the ECO top from an earlier layout. Alone on a clean clone of ef6bb0a, ``.ci/run`` failed ``eco-check-route-kythira_sf`` for want of that report, since the top's ECO repair routes nothing on these layouts, and passed its other 146 steps in 2,867 s. From a7aeca9 the edits' detailed route writes the report; the ECO top's DEF is unchanged by it. A clean-clone ``.ci/run`` of a7aeca9, alone, passed all 147 steps in 2,721 s (45 minutes), over the 30-minute aim.
* The races read way 0 of a set holding one or two lines, with one racing operation and an otherwise idle bank. No race has two operations between the reads, a failed way (where ENTRY_STATUS would change) or a racing set that holds a different presence.
* The mend relies on the register block sending the high read right after its own low read to the same bank, which holds for every path of its state machine, including an aborted read, but no assertion checks it.
* The fabric clock's own slack was not taken for this release. Sign-off's timing passes every clock at every level.
