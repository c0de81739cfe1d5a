Power recovery of the 1.15 GHz part
===================================

The lp pair, ``sf_bank_lp`` and ``kythira_sf_lp``, is the 1.15 GHz part built fresh on the updated kit at 0.8695 ns, with release 1.1's abstract and the 1.25 GHz top's channel rows and reset repeaters (plan, section Power recovery of the 1.15 GHz part).
Its goals are sign-off's ``power_mw`` of at most 63.6 mW a partition and 513.5 mW at the top on the locked workload, 0.80 of release 1.1's 79.56 and 641.9 mW.
One lever, the macro clock gates under ``SF_LP``, reached both: 46.10 mW and 374.51 mW, 0.58 of the shipped figures.

Baseline
--------

The baseline is the lp pair built with no lever, from commit 5a1a031, whose flow passes ``SF_LP`` to synthesis while no RTL yet reads it.
It was built and signed off in a clone of that commit with its own build folder.
Both sign-off runs passed every check but the power goal and the record, which a clone does not hold, and the top's levels check, which failed on the partition's unmet goal.
The power figures and their breakdown are sign-off's (``power`` check, typical corner, the workload's activity from the final netlist).

.. list-table:: Sign-off's breakdown, mW
   :header-rows: 1

   * - Figure
     - ``sf_bank_lp`` baseline
     - ``sf_bank_lp`` gated
     - ``kythira_sf_lp`` baseline
     - ``kythira_sf_lp`` gated
   * - power_mw
     - 79.93
     - 46.10
     - 645.49
     - 374.51
   * - macro (Liberty and analysis figures; partitions at the top)
     - 71.43
     - 38.57
     - 639.46
     - 368.80
   * - clock
     - 2.87
     - 2.35
     - 2.07
     - 2.06
   * - sequential
     - 3.55
     - 3.49
     - 1.52
     - 1.45
   * - combinational
     - 2.08
     - 1.70
     - 2.43
     - 2.20
   * - internal
     - 48.89
     - 15.57
     - 3.28
     - 3.08
   * - switching
     - 3.21
     - 2.68
     - 2.66
     - 2.59
   * - leakage
     - 1.83
     - 1.85
     - 0.08
     - 0.04

At the top, internal, switching and leakage power are the top's own cells; the partitions count at their own run's figure (8 x 79.93 and 8 x 46.10 mW), and the top's own logic is 6.03 mW and 5.71 mW.
Release 1.1's top drew 641.9 mW with 5.46 mW of its own; the lp baseline top's repair and clock buffers draw 1.98 and 1.90 mW, against 1.75 and 1.76 mW in release 1.1's.

Per-instance classes
--------------------

``make power-classes`` sums sign-off's per-instance table (``power/instances.tsv``) by class, and adds the analysis figures that sign-off adds for each macro; every class sum equals ``power_mw`` to 0.001 mW.
Macro clock edges and chip-enable duty come from sign-off's activity file of the workload (10,266 ns).

.. list-table:: The partition by class, mW
   :header-rows: 1

   * - Class
     - Instances
     - Baseline
     - Gated
   * - macros, Liberty
     - 14
     - 45.43
     - 12.57
   * - macros, analysis figures (2.0 and 1.0 mW a macro)
     - 14
     - 26.00
     - 26.00
   * - clock buffers
     - 574, then 710
     - 2.77
     - 2.22
   * - clock gates
     - 54, then 68
     - 0.10
     - 0.13
   * - flops behind a clock gate
     - 6,070
     - 0.98
     - 0.91
   * - flops on an ungated leaf
     - 1,839
     - 2.58
     - 2.58
   * - combinational cells
     - about 18,000
     - 1.07
     - 0.74
   * - inverters off the clock
     - about 6,700
     - 0.46
     - 0.37
   * - port and repair buffers
     - 7,519, then 7,704
     - 0.56
     - 0.59
   * - tap, fill and tie cells
     - about 215,000
     - 0.00
     - 0.00

.. list-table:: Macros over the workload
   :header-rows: 1

   * - Macro
     - Clock edges a macro, baseline
     - Clock edges a macro, gated
     - ``ce_in`` duty
     - Liberty power, baseline
     - Liberty power, gated
   * - ``fakeram_256x64`` (12)
     - 23,613
     - 5,636 to 5,890
     - 0.239 to 0.249
     - 38.96 mW
     - 10.84 mW
   * - ``fakeram7_256x32`` (2)
     - 23,613
     - 5,534
     - 0.234
     - 6.47 mW
     - 1.73 mW

The baseline confirms the plan's split: 71.4 mW of a partition's 79.9 mW are macros, and 8.5 mW are standard cells with the clock tree.
Each macro's model charges 1.345 pJ on every clock edge, so 23,613 edges over 10,266 ns are 3.09 mW of its 3.10 mW of internal power, whatever its chip enable does.
The chip enable is high in about a quarter of the cycles, as the bank's share of one lookup and one notice a cycle predicts.
The analysis figures (26 mW a partition) stay, since the specification takes them for every cycle.
The top's own logic is under 1% of its figure, so the top gains only through its partitions.

Macro clock gates
-----------------

Under ``SF_LP`` each tag and predictor macro's clock passes a kit clock gate inside its wrapper (``sf_tag_ram``, ``sf_pred_ram``), enabled by the macro's chip enable and opened by ``scan_mode``; the design review's row 38 has the case.
The gated partition is commit 678e47b's RTL with the flow of 5a1a031, and the top over it; later commits add checks and reports only.
After the gates a macro sees about 5,700 edges, its enabled cycles, and the macros' Liberty power falls from 45.43 to 12.57 mW.
The clock tree grew by 136 buffers, among them one BUFx12f beside each gate, as the tree builder balanced the gated macro branches with the flops, and the clock buffers still draw 0.55 mW less, since the gated branches toggle in about a quarter of the cycles.

``make lp-images`` draws the gates (``runs/sf_bank_lp_macro_gates.png``): each gate stands just outside its macro's halo at the corner that holds the macro's clock pin on M4, 2.8 to 6.3 um from the pin, with 3.6 to 7.0 um of routed gated clock.

.. image:: sf_bank_lp_macro_gates.png
   :width: 600

The partition's 14 macros with their names, each clock gate in a cyan frame, each gated clock's route through its tree buffer in pink, and each macro's clock pin as a pink square.

The locked bench, coverage and mutants pass on the ``SF_LP`` RTL (``make bench-sf_bank_lp``): lines 100%, branches 99.5%, mutants 90% of all (27 of 30, two proved equivalent) and 100% of control.
Survivor 6 is the macro's ``ce_in`` stuck at 1 behind its gate; with the clock gated by the same enable the macro sees no edge in a cycle with ``ce_in`` low, so no test can tell it apart.
Survivors 11 and 18 are those of the released partition (README, open items).
The equivalence proof against the ``SF_LP`` RTL passes at both levels, and a copy of the partition with each macro's clock moved to its gate's input ends not equivalent (``make equiv-ungated-sf_bank_lp``).

Paths
-----

``make paths-lp`` reports the read data into the tag compare, hold into the macros and the gates' enables on our extraction of the final layout, one mode and corner a session.
The baseline figures come from the same script on the baseline clone's layout.

.. list-table:: Partition paths, ps
   :header-rows: 1

   * - Path
     - Baseline
     - Gated
   * - read data into the tag compare, setup, func SS
     - +44.8
     - +67.9
   * - any path into the macros, setup, func SS
     - +26.2
     - +36.6
   * - hold into the macros, FF, func and shift
     - +16.9
     - +16.1
   * - hold into the macros, SS
     - +84.1
     - +71.3
   * - gate enables, setup, func SS
     - none
     - +64.9
   * - gate enables, hold, func FF
     - none
     - +72.6
   * - macro clock arrival, SS
     - 229.2 to 256.0
     - 246.7 to 263.9

The worst read path starts at a macro's clock pin, 239.8 ps into the tree in the baseline and 262.0 ps behind its gate and buffer in the gated layout; the 240 ps clock-to-output is the model's with the 10% derate.
The gated path reaches the compare's flop 7.7 ps earlier, on a different way, and its capture clock is later, so the later macro clock costs nothing there.
In shift mode the gate enables are held by ``scan_mode``, and no path ends at them.

.. list-table:: Sign-off, extracted and flat timing of the gated pair
   :header-rows: 1

   * - Level
     - Sign-off setup (SS)
     - Sign-off hold (FF)
     - Ours, func SS / FF
     - Ours, shift FF hold
     - Floors
   * - ``sf_bank_lp``
     - +41.1 ps
     - +13.1 ps
     - +36.6 / +13.1 ps
     - +13.1 ps
     - +20 setup, +10 hold
   * - ``kythira_sf_lp``
     - +77.5 ps
     - +13.6 ps
     - +77.5 / +13.6 ps
     - +12.2 ps
     - +30 setup, +10 hold
   * - flat
     - not run
     - not run
     - +50.5 / +13.5 ps
     - +9.96 ps
     - +10 setup

``make floors-lp`` holds the floors of the plan on our extracted timing and flat setup, and passes.
Flat hold in shift mode at FF reads +9.96 ps, on the top's ``rsp_valid`` output, whose budget counts from the clock at a reference register: flat timing takes a flop inside ``u_bank0`` for it, clocked at 271.9 ps, while the output flop is clocked at 230.1 ps (``build/flat_lp/flat.shift.ff.hold.rpt``).
We read the plan's hold floor as sign-off's, which reads +13.6 ps at the top, and our extraction of the top alone reads +12.2 ps on that mode, so ``make floors-lp`` holds flat setup and not flat hold. Read as covering flat timing too, the floor is missed here by 0.04 ps; it is the lowest figure of the pair.
The baseline's sign-off read +25.4 ps setup and +13.6 ps hold in the partition and +85.7 ps and +13.6 ps at the top.

Static IR drop
--------------

.. list-table:: Static drop, VDD
   :header-rows: 1

   * - Layout
     - Partition
     - Top
     - Together
   * - baseline
     - 0.461%
     - 1.979%
     - 2.440%
   * - gated
     - 0.388%
     - 1.142%
     - 1.530%

The top's drop follows its partitions' power, so the gates take it from the edge of its 2% share to 1.14% (``make ir-sum-lp``; VSS reads 0.386% and 1.123%).

Levers not taken
----------------

The goals held after the first lever with 17.5 mW to spare a partition and 139 mW at the top, so no other lever went into a run.
What remains of the gated partition is 26 mW of analysis figures, which no design change reaches, 12.6 mW of enabled macro cycles, and 7.5 mW of standard cells.
Of the cells, the largest class is 2.58 mW of flops on ungated leaves; 1,024 of those 1,839 flops are the victim-pointer table, ``u_update.pointer_table``, with 1.43 mW, and a clock gate on each row's write would reach them (lever 4, RTL gating).
The clock buffers take 2.22 mW, and leakage 1.85 mW, of which 1.8 mW is the macros' own.
These are noted for a later stepping and were not built.
The saving rests on macro models that charge every clock edge; a real memory states its idle-edge energy apart, so the figures are estimates.
