Whole sign-off runs
===================

Each level was taken through one whole run of the sign-off command, partition first, with ``--record``, which wrote the main figures to ``runs/signoff.csv``.

Partition
---------

The run on the partition's layout of commit 6d82d64 (inputs copied to a folder of their own, 30 minutes) ended ``SIGNOFF OPEN``: 26 checks passed and only the mutant check, which ``signoff/pending`` lists, failed.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 52 of the die's 256 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    OPEN  mutants      2 of 3 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN sf_bank (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, SS)
     - +0.049 ns
   * - hold slack (func, FF)
     - +0.013 ns
   * - clock skew, clock slew
     - 34.6 ps, 31.3 ps
   * - static IR drop
     - 0.55% (VDD), 0.50% (VSS), against 1%
   * - power (workload activity)
     - 79.5 mW, 71.4 mW of it in the SRAMs
   * - placed cells, utilization
     - 40,063, 66.2%
   * - coverage
     - lines 100%, branches 99.5%

That mutant run was the first with a passing baseline (see ``mutant_baseline.rst``); its six survivors are in the victim choice, the update's pointer table, the way forward and a clock gate's test pin.

Top
---

The first whole run on the top (layout of commit 5b47bba, 31 minutes) failed three checks:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hsel
    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 16 ...: inst:u_bank0 and net1425 at 40.320 154.890 um, ...
    FAIL  mutants      3 of 4 items passed
            fail pending/*: nothing fails under the pending row kythira_sf:mutants: remove the row

- The port check found ``ahb_hsel``, and after a first fix ``ahb_htrans[1]``, reaching logic straight from the pin, because setup repair had removed their buffers. Placement now holds each port's net and its one buffer (commit 9cd8b90).
- The routing faults lay between the top's wires on the partition pins and the obstruction that the abstract ended 24 nm below each pin. The abstract now adds the pin's own routed metal to the pin (commit 82b5d76), and the router's and sign-off's routing checks both pass.
- The top's mutant check passed, so its pending row was removed.

DRC ran on 441 of the top's 2,205 windows and passed; LVS traced the top's metal to the partitions' pins and did not look inside them.

From a clean checkout
---------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 574020a, with an empty home folder, in 74 minutes.
It rebuilt both levels to GDS, ran both whole sign-off runs and then the project's own checks, and renewed ``runs/signoff.csv``.

::

    SIGNOFF PASS sf_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN kythira_sf (not signed off): 27 passed; open: mutants
    SCAN PASS: 104 chains, longest 753 flops, 817 mclk and 166 fclk cycles shifted
    PASS VDD: partition 0.549% + top 1.967% = 2.516% (limit 3%)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sf_bank``
     - ``kythira_sf``
   * - setup slack (func, SS)
     - +0.049 ns
     - +0.011 ns
   * - hold slack (FF)
     - +0.013 ns
     - +0.015 ns
   * - static IR drop (VDD)
     - 0.55% of 1%
     - 1.97% of 2%
   * - clock skew
     - 34.6 ps
     - 20.8 ps
   * - power
     - 79.5 mW
     - 641 mW, the eight partitions included
   * - DRC
     - 0 on the drawn windows
     - 0 on the drawn windows

The top's mutant check caught 25 of 30 in that run, one short; the tests added in commit 4917852 raise it to 27 of 30 (``mutant_baseline.rst``), which a later whole run has still to show.
The flat timing, scan shift, four-state reset, SLVT and two-level IR checks all passed in the same run.
The top's IR drop of 1.97% leaves little of its 2% share, so a denser supply grid at the top is the first thing to look at if the drop grows.

Closing run, every level and both ECOs
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 2d9bb6d, with an empty home folder, in 103 minutes.
It rebuilt both levels to GDS, took the updated kit and the ECO of both levels, ran the four whole sign-off runs one at a time, and then the project's own checks on the frozen levels and on the ECO pair.
The make target ended with exit 0, and the run renewed ``runs/signoff.csv``.

::

    SIGNOFF PASS sf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kythira_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sf_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kythira_sf_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check is not applicable in a clone outside the project's own checkout; it passed in the project's own checkout at the same limits (whole ECO runs of both levels just before).
``record`` is not applicable in a run that writes the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sf_bank``
     - ``kythira_sf``
     - ``sf_bank_eco``
     - ``kythira_sf_eco``
   * - setup slack (func, SS)
     - +0.049 ns
     - +0.011 ns
     - +0.026 ns
     - +0.019 ns
   * - hold slack (FF)
     - +0.013 ns
     - +0.014 ns
     - +0.013 ns
     - +0.015 ns
   * - clock skew, clock slew
     - 34.6 ps, 31.3 ps
     - 20.8 ps, 32.4 ps
     - 35.6 ps, 33.0 ps
     - 18.9 ps, 33.1 ps
   * - static IR drop (VDD)
     - 0.55% of 1%
     - 1.97% of 2%
     - 0.56% of 1%
     - 1.97% of 2%
   * - power
     - 79.5 mW
     - 641 mW
     - 79.6 mW
     - 642 mW
   * - mutants caught (control set)
     - 90% (95%)
     - 90% (100%)
     - 90% (95%)
     - 90% (100%)
   * - changed share of cells
     - 
     - 
     - 0.84% (338 resized)
     - 0.86% (68 added, 166 resized, 10 moved)
   * - DRC
     - 0 on 52 windows
     - 0 on 441 windows
     - 0 on 52 windows
     - 0 on 441 windows

The top's power counts each partition with its own run's figure (79.45 mW frozen, 79.56 mW ECO).
Three mutants of the drawn 30 survived at each level in that run:

- partition: a constant bit of the notice queue's pass flag (``sf_bank_notice_queue.sv`` line 78), a constant of a way's count compare (``sf_bank_way.sv`` line 79), and the lookup queue's ready term with ``!write`` stuck at 1 (``sf_bank_lookup_queue.sv`` line 106); one control mutant, the dead-hit term of the update (``sf_bank_update.sv`` line 370), survives too;
- top: a victim-choice input in bank 3 (``sf_bank_victim.sv`` line 23), a clock gate's ``scan_mode`` pin stuck at 0 in bank 7 (``sf_clock_gate.sv`` line 9), and the forward's count bit in a way of bank 5 stuck at 1 (``sf_bank_way.sv`` line 90).

After the release commit, commit 17e2fe1 added testbench cases for them (victims among low counts with the pointer past them, a hit at count 7 that trains its region up, and a miss one cycle behind a hit that renews a way at count 0).
Sign-off's bench, coverage and mutant checks alone on that commit (``--only bench,coverage,mutants``) passed at both levels:

::

    sf_bank     93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent); control 20 of 20
    kythira_sf  96.667 % (at least 85), 29 of 30 caught; control 20 of 20

Three survive, none of which the bench can reach within the specification:

- the notice queue's pass count starting at 2 (``sf_bank_notice_queue.sv`` line 78): a notice then issues after two lookups instead of four, which the interface's order rules allow, since they bound the lookups ahead of a notice at four and leave the order free beyond that;
- the lookup queue's ready term with ``!write`` stuck at 1 (``sf_bank_lookup_queue.sv`` line 106): it differs only when an entry is written while still valid, that is a seventeenth lookup into a full queue, which the request credits never allow;
- a clock gate's ``scan_mode`` stuck at 0 (``sf_clock_gate.sv`` line 9): the gate's test enable matters only in test mode, which the functional bench never enters; the scan shift check runs in test mode but is not part of sign-off's mutant check.

The project's own checks in the same run, each on the frozen levels and on the ECO pair:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
   * - flat timing, func SS setup and FF hold
     - +8.5 ps, +13.2 ps
     - +10.4 ps, +13.3 ps
   * - flat timing, shift hold (FF)
     - +13.2 ps
     - +13.3 ps
   * - scan shift
     - 104 chains, longest 753 flops
     - 104 chains, longest 753 flops
   * - SLVT share
     - 5.7% and 7.3%
     - 4.9% and 7.0%
   * - IR drop of both levels (VDD, VSS)
     - 2.52%, 2.44% of 3%
     - 2.53%, 2.45% of 3%
   * - four-state reset (RTL, serves both)
     - 16 runs pass
     - 
   * - kit update, banned cells
     - 
     - pass, no banned cell at either level
   * - macro placement
     - 
     - 8 partitions and 14 SRAMs unchanged
   * - timing model against flat timing
     - 
     - within 9.1 ps of 10 ps at every port group

This run signs the design off.

DRC coverage
------------

Sign-off's DRC runs the deck on a drawn share of each die's 10 um windows, a fifth of them, and ``--seed`` draws others.
On the ECO GDS of each level, which ships, we ran the drc check alone with further seeds (``signoff run signoff/LEVEL_eco.toml --only drc --seed N``), in the project's own checkout, on layouts whose DEFs are byte for byte those of the closing run (the GDS files compare equal in content, and differ only in their header dates).

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows a draw
     - Distinct windows
     - Result
   * - ``sf_bank_eco``
     - default, seeds 2, 3, 4 and 5
     - 52 of 256
     - about 114
     - pass in every draw, no judged marker
   * - ``kythira_sf_eco``
     - default, seeds 2 and 3
     - 441 of 2,205
     - about 880
     - pass in every draw, no judged marker

The distinct windows were counted from the window files of the draws, by the position of the shapes clipped to each; a few windows of one draw fell together in that count, so the figures are approximate.
Every draw found only markers of the rules that stock blocks break too, which sign-off does not judge (24,757 to 26,374 in a partition draw, 240,967 to 242,161 in a top draw).
So far no draw has found a fault, so there was nothing to find again by its seed.

Release 1.1 run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit 370168d, with an empty home folder, in 77 minutes, and ended with exit 0.
It rebuilt both levels to GDS, took the updated kit and the ECO of both levels, ran the four whole sign-off runs one at a time, and then the project's own checks on the frozen levels and on the ECO pair.
The frozen DEF files of both levels and the partition's ECO DEF equal those of release 1.0 byte for byte.

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

How ``--release`` differs from a plain run here:

- It runs every check and refuses ``--only``.
- It compares the main figures with ``runs/signoff.csv`` and refuses ``--record``. A first try with ``SIGNOFF_ARGS="--release --record"`` (clone of 714b745) ended at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own`` at all four configurations. The ECO top's record was therefore renewed first in the project's checkout, by a whole ``--record`` run of ``sf_bank_eco`` and of ``kythira_sf_eco`` and a ``--only power,ir,levels`` run of the latter (the whole one had counted the top's power without the partitions, because the partition's earlier run had judged an earlier GDS file), and committed as 370168d. In the release run every record item passed, for example ``setup_slack_ns pass 0.03441, recorded as 0.03441 (within 0.0174)`` at the ECO top.
- The lock check is not applicable in a clone outside the project's own checkout, as in the closing run; it passed in the record runs in the project's checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sf_bank``
     - ``kythira_sf``
     - ``sf_bank_eco``
     - ``kythira_sf_eco``
   * - setup slack (func, SS)
     - +0.049 ns
     - +0.011 ns
     - +0.026 ns
     - +0.034 ns
   * - hold slack (FF)
     - +0.013 ns
     - +0.014 ns
     - +0.013 ns
     - +0.015 ns
   * - clock skew, clock slew
     - 34.6 ps, 31.3 ps
     - 20.8 ps, 32.4 ps
     - 35.6 ps, 33.0 ps
     - 18.8 ps, 33.1 ps
   * - static IR drop (VDD, VSS)
     - 0.55%, 0.50% of 1%
     - 1.97%, 1.93% of 2%
     - 0.56%, 0.51% of 1%
     - 1.97%, 1.94% of 2%
   * - power
     - 79.5 mW
     - 641 mW
     - 79.6 mW
     - 642 mW
   * - mutants caught (control set)
     - 93% (100%)
     - 97% (100%)
     - 93% (100%)
     - 97% (100%)
   * - changed share of cells
     - 
     - 
     - 0.84% (338 resized)
     - 1.37% (81 added, 292 resized, 18 moved)
   * - DRC
     - 0 on 52 windows
     - 0 on 441 windows
     - 0 on 52 windows
     - 0 on 441 windows

Our own checks in the same run:

::

    PASS kythira_sf wns_ps 8.486015319824219            (flat, func SS; hold at FF +13.18 ps)
    PASS kythira_sf_eco wns_ps 10.384124755859375       (flat, func SS; hold at FF +13.25 ps)
    SCAN PASS: 104 chains, longest 753 flops, 817 mclk and 166 fclk cycles shifted   (frozen and ECO top)
    PASS VDD: partition 0.561% + top 1.970% = 2.531% (limit 3%)                       (ECO)
    PASS kythira_sf_eco: SLVT 7.1% of 27185 cells, limit 35%
    kit-update-check: pass, 16 banned cells unusable at SS, TT and FF, capacitance scaled
    PASS model check                                                                   (largest difference 8.01 ps, limit 10 ps)

The four-state reset run passed at both levels from unknown and random SRAM contents with four seeds each, and no banned cell and no moved macro was found at either ECO level.
The model check's self-test failed as it must, on an arc moved by 50 ps.
The three surviving mutants are those named above for commit 17e2fe1: at the partition the notice queue's pass flag constant and the lookup queue's ``!write`` term, at the top the clock gate's ``scan_mode`` pin in bank 7.
DRC ran on drawn shares of the windows, as before.
The router's warning on the reset inputs stands in both top layouts (``mrst_n`` 0.68 in the ECO, ``frst_n`` 0.69 in the frozen top), as ``crosstalk.rst`` records.

After the release run, ``.ci/run`` alone on a fresh clone of 370168d, with an empty home folder and ``CI=true``, passed 39 of 39 steps in 1,314 s (22 minutes), the ECO of both levels and its equivalence proofs included.

Release 2.0 run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit 7beb2e1, with an empty home folder, in 132 minutes, and ended with exit 0.
It rebuilt both released levels to GDS, took the updated kit and the ECO of both levels, built the 1.25 GHz grade, ran the six whole sign-off runs one at a time, and then the project's own checks on the frozen levels, the ECO pair and the fast pair.
The frozen DEF files of both levels and the ECO DEF files of both levels equal those of release 1.1 byte for byte, and the fast DEF files equal those of the fast pair's record runs.

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults

A first try on commit 465825e stopped in the partition's run when the disk filled with the scratch builds of earlier sessions (``OSError: [Errno 28] No space left on device``).
They were deleted and the run was started again on 7beb2e1, which differs from 465825e in documents only.
Every record item passed at all six configurations, for example ``setup_slack_ns pass 0.040164, recorded as 0.040164 (within 0.016)`` at the fast top, whose record was written by the runs of the fast pair in the project's checkout (``fast.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sf_bank_fast``
     - ``kythira_sf_fast``
   * - mesh clock period
     - 0.8 ns
     - 0.8 ns
   * - setup slack (func, SS)
     - +0.027 ns
     - +0.040 ns
   * - hold slack (FF)
     - +0.013 ns
     - +0.014 ns
   * - static IR drop (VDD, VSS)
     - 0.45%, 0.47% of 0.8%
     - 2.09%, 2.05% of 2.2%
   * - power
     - 84.2 mW
     - 680 mW
   * - mutants caught (control set)
     - 93% (100%)
     - 90% (100%)
   * - frozen pins and pin order against release 1.1's top
     - 
     - 0 changes
   * - DRC
     - 0 on 52 windows
     - 0 on 441 windows

The released four configurations gave the figures of the release 1.1 run above, to the last digit.

Our own checks in the same run:

::

    PASS kythira_sf wns_ps 8.486015319824219            (flat, func SS; hold at FF +13.18 ps)
    PASS kythira_sf_eco wns_ps 10.384124755859375       (flat, func SS; hold at FF +13.25 ps)
    PASS kythira_sf_fast wns_ps 35.503021240234375      (flat at 0.8 ns, func SS; hold at FF +13.77 ps)
    SCAN PASS: 104 chains, longest 753 flops, 817 mclk and 166 fclk cycles shifted   (frozen, ECO and fast top)
    PASS VDD: partition 0.561% + top 1.970% = 2.531% (limit 3%)                       (ECO)
    PASS VDD: partition 0.452% + top 2.085% = 2.538% (limit 3%)                       (fast)
    PASS kythira_sf_fast: SLVT 9.6% of 24573 cells, limit 35%
    PASS final.def: no banned cell among 542246 components                            (fast top)
    PASS: die and 596 pins (651 shapes) of build/kythira_sf_fast/kythira_sf.lef match build/kythira_sf/kythira_sf.lef
    PASS: no set or reset net flagged in build/kythira_sf_fast/5_2_route.log
    kit-update-check: pass, 16 banned cells unusable at SS, TT and FF, capacitance scaled
    PASS model check                                          (ECO: largest difference 8.01 ps; fast: 9.28 ps; limit 10 ps)

The four-state reset run passed at both levels from unknown and random SRAM contents with four seeds each; it runs the RTL, which both grades share.
No banned cell and no moved macro was found at either ECO level, and no banned cell in the fast pair.
The model check's self-test failed as it must, on an arc moved by 50 ps.
At the fast top three mutants of 30 survived, the two besides the clock gate's ``scan_mode`` pin being those that ``fast.rst`` names.

After the fast pair's record runs, ``.ci/run`` alone on a fresh clone of 5fe7be2, with an empty home folder and ``CI=true``, passed 68 of 68 steps (39 in the released chain, 29 in the fast chain beside it) in 1,379 s (23 minutes).
The fast chain finished first; the released chain's mutant and coverage runs set the time.
Commit 7beb2e1 differs from 5fe7be2 in documents only.
Two later commits share code that had been copied (the close-up command in make, and the banned-cell list of the fast configurations); the fast levels rebuilt to the release's DEF, LEF and Liberty byte for byte, and ``.ci/run`` alone on a fresh clone of 1d20c4c passed 68 of 68 steps in 1,232 s.

Release 4.1 run
---------------

The release 4.1 run of 452ea92, with the second runs of the ECO pair, is recorded with the entry read's mend (``runs/entry_read.rst``, section Whole sign-off run).

Release 4.0 run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit 5989f77, with an empty home folder, in 15,082 s (251 minutes), and ended with exit 0.
It built the released, fast, six-way and lp chains side by side as four make jobs (17 minutes), ran the eleven whole sign-off runs one at a time (218 minutes), and then the project's own checks on the frozen levels, the ECO pair, the fast pair, the six-way pair, A1 and the lp pair (16 minutes).
An earlier attempt of b371339, whose later commit changed only the README and ``runs/lp.rst``, was stopped by a restart of the machine while ``kythira_sf_lp`` was being signed off.

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_w6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_w6: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS kythira_sf_w6_a1: 31 passed; not applicable: lock, antenna, rebuilt
    SIGNOFF PASS sf_bank_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every record item passed at all eleven configurations; the lp pair's figures equal those of its record runs (``power_mw=46.1``, ``setup_slack_ns=0.041064`` and ``hold_slack_ns=0.01314`` in the partition, ``power_mw=374.51``, ``setup_slack_ns=0.077458`` and ``hold_slack_ns=0.013612`` at the top), and the goals check passed at both.

To compare the released parts, commit e985116 of release 3.1 was built again from a fresh clone, through the same build steps of its own ``make signoff`` (restamp, kit update, and its three chains) without the sign-off runs, in 1,177 s.
Its 51 DEF files equal byte for byte those of the nine configurations' folders in the release clone.
The nine GDS files differ only in the dates of the library and of each structure: a record-by-record comparison with those dates masked found them equal.

Our own checks on A1 and the lp pair in the same run:

::

    PASS kythira_sf_w6_a1 wns_ps 44.03327941894531            (flat, func SS; hold at FF +14.46 ps)
    SCAN PASS: 104 chains, longest 754 flops, 818 mclk and 166 fclk cycles shifted
    check_spares kythira_sf: 0 failed
    PASS model check                                          (A1)
    PASS kythira_sf_lp wns_ps 50.549346923828125              (flat, func SS; hold at FF +13.46 ps)
    PASS kythira_sf_lp hold_wns_ps 9.955501556396484          (flat, shift FF; no floor is held on it)
    PASS sf_bank_lp: setup_wns_ps 36.57586669921875, floor 20
    PASS kythira_sf_lp: setup_wns_ps 77.51982116699219, floor 30
    PASS sf_bank_lp: hold_wns_ps 13.136886596679688, floor 10
    PASS kythira_sf_lp: hold_wns_ps 13.6094970703125, floor 10
    PASS kythira_sf_lp: hold_wns_ps 12.213401794433594, floor 10   (shift FF)
    PASS kythira_sf_lp_flat: setup_wns_ps 50.549346923828125, floor 10
    SCAN PASS: 104 chains, longest 753 flops, 817 mclk and 166 fclk cycles shifted
    kythira_sf seed 1 sram_init=x: pass in 0.9 s, 740 mclk and 257 fclk cycles checked, 48 responses, 0 errors
    PASS sf_bank_lp: SLVT 4.7% of 41092 cells, limit 35%
    PASS kythira_sf_lp: SLVT 8.6% of 24380 cells, limit 35%
    PASS VDD: partition 0.388% + top 1.142% = 1.530% (limit 3%)
    PASS final.def: no banned cell among 543084 components
    PASS sf_bank_lp: 14 macros at the same location and orientation in both layouts
    PASS: die and 596 pins (651 shapes) of build/kythira_sf_lp/kythira_sf.lef match build/kythira_sf/kythira_sf.lef
    PASS: no set or reset net flagged in build/kythira_sf_lp/5_2_route.log
    PASS model check                                          (lp)
    sf_bank: exit 0 after 66 s                                (equivalence, lp partition)
    sf_bank: exit 1 after 26 s                                (the ungated RTL must differ, and does)
    kythira_sf: exit 0 after 52 s                             (equivalence, lp top)

The checks on the frozen, ECO, fast and six-way pairs passed in the same run; their lines were not compared one by one with the release 3.1 run's.
``.ci/run`` was timed alone on a clean clone of c1a728b (2,217 s), and was not run on 5989f77 itself. After this record, a clean clone of 8acd4f5, whose changes from 5989f77 are only documents, passed all 144 steps in 2,449 s.

Release 3.1 run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit e985116, with an empty home folder, in 9,081 s (151 minutes), and ended with exit 0.
It built the released, fast and six-way chains side by side as three make jobs (the six-way chain with revision A1 after the pair), ran the nine whole sign-off runs one at a time, and then the project's own checks on the frozen levels, the ECO pair, the fast pair, the six-way pair and A1.
The 51 DEF files of the nine configurations' folders equal byte for byte those of our working build, whose eight earlier configurations had matched release 3.0's in the check of the make refactor, and whose A1 layout is the one of A1's record run.
Two earlier attempts from clean clones stopped in their first 12 minutes: a step inside a chain ran in parallel before its level's folder existed, and A1's views lacked their reports folder; each chain now builds one step at a time, and A1's views make the folder.

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_w6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_w6: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS kythira_sf_w6_a1: 31 passed; not applicable: lock, antenna, rebuilt

Every record item passed at all nine configurations, A1's against the figures of its record run.

Our own checks on A1 in the same run:

::

    PASS kythira_sf_w6_a1 wns_ps 3.2332763671875      (flat, func SS; hold at FF +14.24 ps)
    SCAN PASS: 104 chains, longest 754 flops, 818 mclk and 166 fclk cycles shifted
    kythira_sf seed 1..4 sram_init=x and random: pass  (four-state reset on the A1 RTL, 8 runs)
    PASS kythira_sf_w6_a1: SLVT 10.0% of 25610 cells, limit 35%
    PASS VDD: partition 0.304% + top 1.184% = 1.488% (limit 3%)
    PASS final.def: no banned cell among 432922 components
    check_spares kythira_sf: 0 failed
    PASS kythira_sf_w6_a1: 8 macros at the same location and orientation in both layouts
    PASS: no changed net on a set or reset path, and no new coupling to one over the limit
    PASS: no set or reset net flagged in build/kythira_sf_w6/5_2_route.log
    PASS model check
    PASS: build/a1/kythira_sf/kythira_sf.lef holds the lines of build/kythira_sf_w6/kythira_sf.lef, pins taken in name order

The checks on the frozen, ECO, fast and six-way pairs passed in the same run; their lines were not compared one by one with the release 3.0 run's.
``.ci/run`` was not timed alone on a clean clone of this commit before the release run; the landing's CI run gives that figure.

Release 3.0 run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit 073efb9, with an empty home folder, in 8,005 s (133 minutes), and ended with exit 0.
It rebuilt both released levels to GDS, took the updated kit and the ECO of both levels, built the 1.25 GHz grade and the six-way derivative, ran the eight whole sign-off runs one at a time, and then the project's own checks on the frozen levels, the ECO pair, the fast pair and the six-way pair.
The frozen, ECO and fast DEF files of both levels equal those of release 2.0 byte for byte, with the define ``SF_WAYS`` and the revised testbench in, and the six-way DEF files equal those of the pair's record runs.

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_w6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kythira_sf_w6: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every record item passed at all eight configurations; the six released ones kept the figures of their earlier records, since the revised testbench leaves the workload run as it was.
With the revised testbench every partition configuration caught 28 of 30 mutants (two others proved equivalent) and every top 29 of 30, 20 of 20 in the control set at each, with line coverage of 100% and 99.66%.

Our own checks on the six-way pair in the same run:

::

    PASS kythira_sf_w6 wns_ps 46.1419677734375       (flat, func SS; hold at FF +14.82 ps, shift hold +14.82 ps)
    SCAN PASS: 12 chains, longest 492 flops, 556 mclk and 0 fclk cycles shifted
    SCAN PASS: 104 chains, longest 753 flops, 817 mclk and 166 fclk cycles shifted
    PASS sf_bank_w6: SLVT 2.0% of 26889 cells, limit 35%
    PASS kythira_sf_w6: SLVT 10.0% of 25610 cells, limit 35%
    PASS VDD: partition 0.304% + top 1.184% = 1.488% (limit 3%)
    PASS final.def: no banned cell among 148455 components   (partition; top 432922)
    check_spares sf_bank: 0 failed        (224 cells)
    check_spares kythira_sf: 0 failed     (152 cells)
    PASS sf_bank_w6: 8 macros at the same location and orientation in both layouts
    PASS kythira_sf_w6: 8 macros at the same location and orientation in both layouts
    PASS: no set or reset net flagged in build/kythira_sf_w6/5_2_route.log
    PASS model check

The four-state reset run at ``SF_WAYS=6`` passed at both levels from unknown and random SRAM contents with four seeds each, as did the released run.
The checks on the frozen, ECO and fast pairs gave the lines of the release 2.0 run.

Before the release run, ``.ci/run`` alone on a fresh clone of 9b859a9, with an empty home folder and ``CI=true``, passed 98 of 98 steps (39 in the released chain, 29 in the fast chain and 30 in the six-way chain, three make jobs) in 1,270 s (21 minutes).
The released chain's coverage and mutant runs set the time; the six-way chain's bench steps with its own coverage and mutants took 406 s and 112 s.
Commit 073efb9 differs from 9b859a9 in documents only.
