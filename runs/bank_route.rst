Partition route
===============

The first detailed route of ``sf_bank`` ended with 36 router violations, all on north-edge pins lying against the M5 power straps.
We now place the pins after the power grid (``flow/sf_bank/pins.tcl``), so the pin placer sees the straps as blockages.
Pins at the corners of stacked tag macros could not be reached either, so the tag macros of a column now stand 1.0 um apart.
Global placement held the rows in front of each macro pin edge to 50% density, which took the gcell edges over adjusted capacity from 80 to 23, each with free tracks left.

The first whole sign-off run then failed DRC rule V0.M1.AUX.3 with three markers where the router had laid M1 over cell vias, so signal routing now starts at M2.
Shift mode missed hold by 12 ps on inputs, because shift times them from 0 while the flow repaired against the functional budget, so the functional input ``-min`` starts at 0.
One-corner timing read input hold 7 ps worse than the two-corner repair session, so the hold margin is 12 ps and a post-route hold repair runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Sign-off run
   * - router violations
     - 36
     - 0
   * - setup WNS, slow, extracted
     - not timed
     - +43.7 ps
   * - hold WNS, fast, extracted
     - not timed
     - +7.6 ps
   * - utilization
     - 66.2%
     - 66.6%
   * - static IR drop
     - not run
     - 0.53% (limit 1%)

From the sign-off run (``signoff run signoff/sf_bank.toml``, layout of commit 390f930)::

    figures: setup_slack_ns 0.0437, hold_slack_ns 0.0076, clock_skew_ns 0.0264, port_skew_ns 0.0140
    figures: clock_slew_ps 26.4, ir_drop_pct 0.527, power_mw 79.5, router_violations 0, placed_cells 40988
    SIGNOFF FAIL sf_bank: failed bench, coverage, gatesim, mutants, record

The layout passed placement, macros, grid, routing, DRC, LVS, slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics, power, ir, equiv, rtl, structure, crossings and size.
The failures were the testbench's reset run (see ``bench_resets.rst``), the mutant baseline (see ``mutant_baseline.rst``) and a missing ``runs/signoff.csv`` row.
DRC ran on 52 of the 256 windows of the die; the rest is unchecked.
The fakeram macros have no layout in the platform, so the GDS holds them as empty cells and they are judged as black boxes.

.. image:: sf_bank_routed.png
