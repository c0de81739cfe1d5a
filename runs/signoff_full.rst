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
