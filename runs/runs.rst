Runs
====

Each row is one run that decided something. Slack is in ps at the slow corner (setup) and the fast corner (hold) unless the row says otherwise; "ideal" means before the clock tree; rows with a sign-off run give its slack. Overflow counts global-route gcell edges short of tracks, with the edges over the adjusted capacity in brackets. The commit is the one whose files produced the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Commit
   * - bank first placement
     - sf_bank
     - placed
     - +57.7 (ideal)
     - 0
     - +17.8 (ideal)
     - not routed
     - not run
     - 152.82 x 152.82 um, 63.7%
     - before 3805878, working tree
   * - top spine at 30.24 um
     - kythira_sf
     - trial global route
     - not timed
     - 
     - 
     - 639
     - not run
     - 625.0 x 340.2 um
     - working tree before 6c2aa6c
   * - top placement
     - kythira_sf
     - placed
     - mclk +67.5, fclk +505.7 (ideal)
     - 0
     - +35.4 (ideal)
     - 11 edges over adjusted capacity in a trial route, none short of tracks
     - not run
     - 625.0 x 342.4 um
     - 6c2aa6c, interim partition views
   * - bank first route
     - sf_bank
     - detailed route
     - 
     - 
     - 
     - 0
     - 36 router violations
     - 
     - working tree before 390f930
   * - bank routed, sign-off
     - sf_bank
     - GDS, whole sign-off run
     - +43.7
     - 0
     - +7.6
     - 0
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um, 66.6%
     - 390f930 (RTL of d298626)
   * - top first route, abstract as written
     - kythira_sf
     - detailed route
     -
     -
     -
     -
     - 10,972 router violations
     - 625.0 x 342.4 um
     - working tree before 0d91489
   * - top routed, pin edge opened
     - kythira_sf
     - GDS, extracted timing
     - +52.4
     - 0
     - +12.5
     - 0 (21 edges over adjusted capacity)
     - 0 router violations
     - 625.0 x 342.4 um
     - 7898173
   * - bank routed, whole sign-off
     - sf_bank
     - GDS, whole sign-off run (OPEN: mutants)
     - +48.7
     - 0
     - +12.6
     - 0
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um, 66.2%
     - 6d82d64
   * - top routed, first whole sign-off
     - kythira_sf
     - GDS, whole sign-off run (FAIL: port buffer, 16 M5 end-of-line faults, a stale pending row)
     - +78.1
     - 0
     - +14.8
     - 0 (3 edges over adjusted capacity)
     - 0 router violations, DRC pass on 441 of 2,205 windows
     - 625.0 x 342.4 um
     - 5b47bba
   * - top routed, port nets held
     - kythira_sf
     - GDS, sign-off slack, electrical and routing
     - +11.1
     - 0
     - +14.5
     - 0 (1 edge over adjusted capacity)
     - 0 router violations, sign-off routing pass
     - 625.0 x 342.4 um
     - 9cd8b90
   * - partition ECO, whole sign-off run
     - sf_bank_eco
     - GDS, whole sign-off run (PASS, 30 checks)
     - +25.7
     - 0
     - +12.7
     - not judged
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um
     - e365d9c
   * - top ECO, partition power counted
     - kythira_sf_eco
     - GDS, whole sign-off run (FAIL: a pending row that no longer failed, and the record of the old power)
     - +19.5
     - 0
     - +14.6
     - not judged
     - 0 router violations, DRC pass on 441 of 2,205 windows
     - 625.0 x 342.4 um
     - 8700659
   * - closing run, partition
     - sf_bank
     - GDS, clean-clone ``make signoff`` (PASS)
     - +48.7
     - 0
     - +12.6
     - not judged
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um, 66.2%
     - 2d9bb6d
   * - closing run, top
     - kythira_sf
     - GDS, clean-clone ``make signoff`` (PASS)
     - +11.1
     - 0
     - +14.5
     - not judged
     - 0 router violations, DRC pass on 441 of 2,205 windows
     - 625.0 x 342.4 um
     - 2d9bb6d
   * - closing run, partition ECO
     - sf_bank_eco
     - GDS, clean-clone ``make signoff`` (PASS)
     - +25.7
     - 0
     - +12.7
     - not judged
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um, 66.2%
     - 2d9bb6d
   * - closing run, top ECO
     - kythira_sf_eco
     - GDS, clean-clone ``make signoff`` (PASS)
     - +19.5
     - 0
     - +14.6
     - not judged
     - 0 router violations, DRC pass on 441 of 2,205 windows
     - 625.0 x 342.4 um
     - 2d9bb6d
   * - reset crosstalk tests, seven scratch ECOs
     - kythira_sf_eco
     - routed repair (router's warning on the resets cleared only with a repeater partway up the run)
     - not recorded, met in the repair's own reading
     - 0
     - not recorded
     - not judged
     - not checked
     - 625.0 x 342.4 um
     - 01577e4 with scratch changes
   * - top ECO, repeaters on channel rows
     - kythira_sf_eco
     - GDS, sign-off ``--only`` of 13 groups (FAIL: frozen outline, the rows move the core; placement gave no verdict)
     - +19.6 (flow, sign-off's parasitics)
     - 0
     - +14.6 (flow)
     - not judged
     - 0 router violations
     - 625.0 x 342.4 um
     - 62a3d01
   * - partition ECO, record for release 1.1
     - sf_bank_eco
     - GDS, whole sign-off run (PASS), ``--record``
     - +25.7
     - 0
     - +12.7
     - not judged
     - 0 router violations, DRC pass
     - 152.82 x 152.82 um, 66.2%
     - 714b745
   * - top ECO, resets apart from fclk, record for release 1.1
     - kythira_sf_eco
     - GDS, whole sign-off run (FAIL: levels, the partition's run had judged an earlier GDS file; power then counted without the partitions), ``--record``, then ``--only power,ir,levels`` (PASS)
     - +34.4
     - 0
     - +14.6
     - not judged
     - 0 router violations, DRC pass
     - 625.0 x 342.4 um
     - 714b745
   * - release 1.1 run, partition
     - sf_bank
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS)
     - +48.7
     - 0
     - +12.6
     - not judged
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um, 66.2%
     - 370168d
   * - release 1.1 run, top
     - kythira_sf
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS)
     - +11.1
     - 0
     - +14.5
     - not judged
     - 0 router violations, DRC pass on 441 of 2,205 windows
     - 625.0 x 342.4 um
     - 370168d
   * - release 1.1 run, partition ECO
     - sf_bank_eco
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS)
     - +25.7
     - 0
     - +12.7
     - not judged
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um, 66.2%
     - 370168d
   * - release 1.1 run, top ECO
     - kythira_sf_eco
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS)
     - +34.4
     - 0
     - +14.6
     - not judged
     - 0 router violations, DRC pass on 441 of 2,205 windows
     - 625.0 x 342.4 um
     - 370168d
   * - fast partition, first run at 0.8 ns
     - sf_bank_fast
     - routed, flow timing
     - +26.5
     - 0
     - +13.3
     - 0 (22)
     - 0 router violations
     - 152.82 x 152.82 um, 66.7%
     - after ca2e197, working tree
   * - fast top, first run at 0.8 ns, released floorplan
     - kythira_sf_fast
     - routed, flow timing; flat +17.5 / +12.1
     - +25.8
     - 0
     - +11.9
     - not recorded
     - 0 router violations
     - 625.0 x 342.4 um
     - after ca2e197, working tree
   * - fast partition, repair aimed at 20 ps, record for release 2.0
     - sf_bank_fast
     - GDS, whole sign-off run (PASS), ``--record``
     - +27.1
     - 0
     - +13.3
     - 0 (22)
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um, 66.7%
     - 2b8050a
   * - fast top, reset repeaters, repair aimed at 40 ps, record for release 2.0
     - kythira_sf_fast
     - GDS, whole sign-off run (PASS), ``--record``; flat +35.5 / +13.8
     - +40.2
     - 0
     - +14.5
     - 0 (1)
     - 0 router violations, DRC pass on 441 of 2,205 windows
     - 625.0 x 342.4 um
     - 3968096
   * - release 2.0 run, fast partition
     - sf_bank_fast
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS)
     - +27.1
     - 0
     - +13.3
     - not judged
     - 0 router violations, DRC pass on 52 of 256 windows
     - 152.82 x 152.82 um, 66.7%
     - 7beb2e1
   * - release 2.0 run, fast top
     - kythira_sf_fast
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS); flat +35.5 / +13.8
     - +40.2
     - 0
     - +14.5
     - not judged
     - 0 router violations, DRC pass on 441 of 2,205 windows
     - 625.0 x 342.4 um
     - 7beb2e1
   * - six-way partition, first run, no spares
     - sf_bank_w6
     - routed, flow timing
     - +33.4
     - 0
     - +13.4
     - not recorded
     - 0 router violations
     - 126.36 x 110.70 um, 66.7%
     - after e518c0b, working tree
   * - six-way partition with spares
     - sf_bank_w6
     - GDS; sign-off's layout, timing and IR checks (``--only``), all passed
     - +32.9
     - 0
     - +14.5
     - 0 (3)
     - 0 router violations, DRC pass
     - 126.36 x 110.70 um, 66.7%
     - c6323f5
   * - six-way top with spares, fences dropped after placement
     - kythira_sf_w6
     - GDS, flow timing; flat +46.1 / +14.8
     - +60.3
     - 0
     - +14.5
     - 0 (15)
     - 0 router violations
     - 520.776 x 258.120 um
     - c6323f5
   * - six-way partition, revised testbench, record for release 3.0
     - sf_bank_w6
     - GDS, whole sign-off run (PASS), ``--record``
     - +32.9
     - 0
     - +14.5
     - 0 (3)
     - 0 router violations, DRC pass
     - 126.36 x 110.70 um, 66.7%
     - 85dacf3
   * - six-way top, revised testbench, record for release 3.0
     - kythira_sf_w6
     - GDS, whole sign-off run (PASS), ``--record``; flat +46.1 / +14.8
     - +60.4
     - 0
     - +14.5
     - 0 (15)
     - 0 router violations, DRC pass
     - 520.776 x 258.120 um
     - 85dacf3
   * - release 3.0 run, six-way partition
     - sf_bank_w6
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS)
     - +32.9
     - 0
     - +14.5
     - not judged
     - 0 router violations, DRC pass
     - 126.36 x 110.70 um, 66.7%
     - 073efb9
   * - release 3.0 run, six-way top
     - kythira_sf_w6
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS); flat +46.1 / +14.8
     - +60.4
     - 0
     - +14.5
     - not judged
     - 0 router violations, DRC pass
     - 520.776 x 258.120 um
     - 073efb9
   * - A1 first patch, placed by wire length alone
     - kythira_sf_w6_a1
     - routed patch, flow timing
     - -98.6
     - -315.5
     - +14.5
     - not judged
     - 0 router violations; slews to 494 ps
     - 520.776 x 258.120 um
     - uncommitted first placement rule, since replaced
   * - A1 first whole sign-off run
     - kythira_sf_w6_a1
     - GDS, ``signoff run`` (FAIL: frozen V5/M6, routing, drc, goals, record)
     - +50.3
     - 0
     - +14.5
     - not judged
     - 0 router violations; 14 spacing faults in sign-off's routing and DRC
     - 520.776 x 258.120 um
     - b40ad10
   * - A1 record run, keep-outs at held line ends
     - kythira_sf_w6_a1
     - GDS, ``signoff run --record`` (PASS); flat +3.2 / +14.2
     - +43.4
     - 0
     - +14.5
     - not judged
     - 0 router violations (2 against keep-outs alone); routing and DRC pass
     - 520.776 x 258.120 um
     - 7f20781
   * - release 3.1 run, A1
     - kythira_sf_w6_a1
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS); flat +3.2 / +14.2
     - +43.4
     - 0
     - +14.5
     - not judged
     - 0 router violations (2 against keep-outs alone); routing and DRC pass
     - 520.776 x 258.120 um
     - e985116
   * - lp baseline, no lever, partition
     - sf_bank_lp
     - GDS, ``signoff run`` in a clone (FAIL on the power goal, 79.93 mW, and the clone's missing record)
     - +25.4
     - 0
     - +13.6
     - 19 edges over, none short of tracks
     - 0 router violations; routing and DRC pass
     - 152.82 x 152.82 um, 66.8% routed
     - 5a1a031
   * - lp baseline, no lever, top
     - kythira_sf_lp
     - GDS, ``signoff run`` in a clone (FAIL on the power goal, 645.49 mW, levels on the partition's goal, and the record)
     - +85.7
     - 0
     - +13.6
     - 1 edge over, none short of tracks
     - 0 router violations; routing and DRC pass
     - 625.0 x 342.4 um
     - 5a1a031
   * - lp record run, macro clock gates, partition
     - sf_bank_lp
     - GDS, ``signoff run --record`` (PASS, 46.10 mW); ours +36.6 / +13.1
     - +41.1
     - 0
     - +13.1
     - 35 edges over, none short of tracks
     - 0 router violations; routing and DRC pass
     - 152.82 x 152.82 um, 66.7% routed
     - 678e47b
   * - lp record run, macro clock gates, top
     - kythira_sf_lp
     - GDS, ``signoff run --record`` (PASS, 374.51 mW); flat +50.5 / +13.5
     - +77.5
     - 0
     - +13.6
     - 2 edges over, none short of tracks
     - 0 router violations; routing and DRC pass
     - 625.0 x 342.4 um
     - 678e47b
   * - release 4.0 run, lp partition
     - sf_bank_lp
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS, 46.10 mW); ours +36.6 / +13.1
     - +41.1
     - 0
     - +13.1
     - not judged
     - 0 router violations; routing and DRC pass
     - 152.82 x 152.82 um
     - 5989f77
   * - release 4.0 run, lp top
     - kythira_sf_lp
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--release`` (PASS, 374.51 mW); flat +50.5 / +13.5, shift hold +9.96
     - +77.5
     - 0
     - +13.6
     - not judged
     - 0 router violations; routing and DRC pass
     - 625.0 x 342.4 um
     - 5989f77
   * - release 4.1 run, partition
     - sf_bank
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 79.95 mW)
     - +30.2
     - 0
     - +14.2
     - not judged
     - 0 router violations; routing and DRC pass
     - 152.82 x 152.82 um
     - 452ea92
   * - release 4.1 run, top
     - kythira_sf
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 645.11 mW); flat +29.8 / +13.7
     - +69.1
     - 0
     - +13.4
     - not judged
     - 0 router violations; routing and DRC pass
     - 625.0 x 342.4 um
     - 452ea92
   * - release 4.1 run, partition ECO
     - sf_bank_eco
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 80.06 mW, second run after the first was ended out of memory)
     - +22.3
     - 0
     - +14.4
     - not judged
     - 0 router violations; routing and DRC pass
     - 152.82 x 152.82 um
     - 452ea92
   * - release 4.1 run, top ECO
     - kythira_sf_eco
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 646.13 mW, second run; flat +16.6 / +13.7)
     - +56.2
     - 0
     - +13.4
     - not judged
     - 0 router violations; routing and DRC pass
     - 625.0 x 342.4 um
     - 452ea92
   * - release 4.1 run, fast partition
     - sf_bank_fast
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 84.52 mW)
     - +27.2
     - 0
     - +13.6
     - not judged
     - 0 router violations; routing and DRC pass
     - 152.82 x 152.82 um
     - 452ea92
   * - release 4.1 run, fast top
     - kythira_sf_fast
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 682.49 mW); flat +34.7 / +14.4 at 0.8 ns
     - +48.4
     - 0
     - +13.9
     - not judged
     - 0 router violations; routing and DRC pass
     - 625.0 x 342.4 um
     - 452ea92
   * - release 4.1 run, six-way partition
     - sf_bank_w6
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 46.68 mW)
     - +42.5
     - 0
     - +13.7
     - not judged
     - 0 router violations; routing and DRC pass
     - 126.36 x 110.70 um
     - 452ea92
   * - release 4.1 run, six-way top
     - kythira_sf_w6
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 379.21 mW); flat +51.2 / +14.7
     - +89.1
     - 0
     - +14.3
     - not judged
     - 0 router violations; routing and DRC pass
     - 520.8 x 258.1 um
     - 452ea92
   * - release 4.1 run, A1
     - kythira_sf_w6_a1
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 378.97 mW); flat +51.2 / +14.6
     - +50.3
     - 0
     - +14.6
     - not judged
     - 0 router violations; routing and DRC pass
     - 520.8 x 258.1 um
     - 452ea92
   * - release 4.1 run, lp partition
     - sf_bank_lp
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 46.21 mW)
     - +26.5
     - 0
     - +13.1
     - not judged
     - 0 router violations; routing and DRC pass
     - 152.82 x 152.82 um
     - 452ea92
   * - release 4.1 run, lp top
     - kythira_sf_lp
     - GDS, clean-clone ``make signoff SIGNOFF_ARGS=--record`` (PASS, 375.76 mW); flat +43.6 / +13.2, shift hold +13.2
     - +99.3
     - 0
     - +13.6
     - not judged
     - 0 router violations; routing and DRC pass
     - 625.0 x 342.4 um
     - 452ea92

Records
-------

* `bank_route.rst`: the partition from its first route to a clean sign-off layout.
* `top_spine.rst`: the spine width.
* `bench_resets.rst`: the reset run and the interface sentence it corrected.
* `mutant_baseline.rst`: the mutant check's baseline failure and its cause.
* `top_route.rst`: the top from its first route to a clean layout, with the reset bypass and shift hold fixes.
* `signoff_full.rst`: the whole sign-off runs of both levels.
* `eco.rst`: the late kit update's ECO of both levels and its sign-off.
* `closing.rst`: the six findings settled before the closing run, with their runs.
* `extraction_correlation.rst`: why sign-off read the top's merge path slower than the flow, and the flow's timing on sign-off's parasitics.
* `crosstalk.rst`: the reset inputs' crosstalk warning, the tests of what the router's estimate follows, the change of release 1.1 and the partition pins' slack.
* `fast.rst`: the 1.25 GHz grade, its worst paths by class, the repair aim and the reset repeaters' rows.
* `w6.rst`: the six-way derivative, its floorplans, the reset repeaters' rows in its channel, the spare cells and its worst paths by class.
* `a1.rst`: metal revision A1, its feasibility count, the patch cell by cell, its routing and new paths, and its sign-off runs.
* `lp.rst`: the power recovery of the 1.15 GHz part, its baseline breakdown, the macro clock gates and their paths, and the levers not taken.
* `entry_read.rst`: the entry read's mend, its test, what laying every level out again moved, and the release 4.1 run.
* `signoff.csv`: the main figures of the last whole sign-off run of each level, written by the sign-off command itself (``make signoff SIGNOFF_ARGS=--record``); its record check compares later runs with it.
