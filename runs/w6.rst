The six-way derivative
======================

The 1 MB part's snoop filter was built as ``sf_bank_w6`` and ``kythira_sf_w6`` from the frozen RTL with ``SF_WAYS`` at 6, on the updated kit, at 1.15 GHz (``flow/w6.mk``, ``doc/plan.rst``, section Six-way derivative).
Every timing class closed at the first routed run, with the released constraints and the 1.25 GHz grade's stage scripts and repair aims.

First synthesis
---------------

The partition synthesized to 21,682 cells (5,899 registers, 3,283 um2 of cells), against 30,903 at 12 ways on the same kit, and the top to 12,068 cells (5,378 registers), against 12,321.
Placement, with spares, gave 26,204 standard cells in the partition (224 of them spares) and 17,985 at the top (152 spares), so the slice holds about 227,600 placed cells and 64 macros, near the plan's estimate of 233,000.

Floorplans
----------

The partition's first floorplan, at 126.36 x 111.78 um, came to 62.3% at the floorplan stage, so the height went to 110.70 um (62.9%, 13,988 um2).
The top's floorplan script derived the die from the partition's abstract: 520.776 x 258.120 um (2.02:1), columns at x = 3.456, 133.056, 262.656 and 392.256 um, channels of 3.24 um and the spine from y = 112.86 to 145.26 um.

The reset repeaters' rows first stopped the floorplan stage::

   no M5 track over the reset rows stands 0.180 um clear of the spine's straps for VSS

In this channel neither net has a spine M5 strap over the 9-site piece, so both rails need new straps, and two 0.12 um straps 0.18 um apart do not fit on the M5 tracks inside 0.486 um less the rails' margins.
The script now chooses both straps together and grows the rows by whole sites until they fit (commit e518c0b).
The piece became 10 sites, x = 260.496 to 261.036 um at y = 57.24 and 57.51 um, with VDD at x = 260.604 um and VSS at x = 260.940 um, 0.216 um apart.
The 1.25 GHz top, where one spine strap serves the rows, rebuilt to the same DEF, LEF, Liberty and GDS.

Sign-off's checks on the reset piece, before other layout work on the top:

* ``signoff run --early`` on the floorplan: lock, placement (taps), exceptions, constrained and sdc passed.
* ``--only placement,grid`` on the placed top, with the port flops' fences in: ``check_placement gave no verdict``, and its log reads ``vector::_M_range_check: __n (which is 270) >= this->size() (which is 116)``. OpenROAD's check counts 116 row positions but indexes them by height from the lowest row, the reset rows 55.6 um below the spine, so any fence region stops it. The same check with both fence boxes stretched down to the reset rows stopped the same way.
* The fences therefore go after placement, as on the 1.25 GHz top (``flow/kythira_sf_w6/cts.tcl``). The port flops are placed inside them, and later legalization is not held to them.

First routed run
----------------

The partition was first routed without spares, then again with them from the placement stage on (working tree after commit b187dde).
Flow timing on sign-off's kind of parasitics, func mode:

.. list-table:: First routed run, flow timing in ps
   :header-rows: 1

   * - Level
     - Placed setup (ideal clocks)
     - Routed setup, SS
     - Routed hold, FF
     - SLVT
     - Global route overflow
   * - partition, no spares
     - +49.2
     - +33.4
     - +13.4
     -
     -
   * - partition
     - +49.0
     - +32.3
     - +14.5
     - 2.0%
     - 0 (3)
   * - top
     - +59.2
     - +60.3
     - +14.5
     - 10.0%
     - 0 (15)
   * - flat, func
     -
     - +46.1
     - +14.8
     -
     -
   * - flat, shift
     -
     -
     - +14.8
     -
     -

The spares moved the partition's routed setup by 1.1 ps and its hold by 1.1 ps.
Both levels routed with no router violation, and the top's route log flagged no set or reset net.

Worst paths by class
--------------------

Routed, with sign-off's kind of parasitics, func mode at SS (``build/xt`` scripts, not committed):

.. list-table:: Worst setup slack by class, ps
   :header-rows: 1

   * - Class
     - Slack
     - Path
   * - out of the macros
     - +65.2
     - ``g_way[3]`` tag macro ``rd_out[40]`` to ``b2_failed``
   * - into the macros
     - +34.8
     - ``lk_line[16]`` to ``g_way[0]`` macro ``addr_in[0]``
   * - forwarding and update
     - +139.1
     - ``u_update.pointer[3]`` to ``b3_evict_presence[8]``
   * - partition inputs
     - +32.3
     - ``lk_valid`` to ``u_notice_queue.starved[1]``
   * - partition outputs
     - +116.6
     - ``mt_data[21]``
   * - partition, register to register
     - +55.3
     - ``g_way[4]`` ``b2_count_at_least[4]`` to ``g_way[0]`` ``b2_word[28]``
   * - top, out of the partitions
     - +60.3
     - ``u_bank6/rs_valid`` to ``u_half_east.out_data[60]``
   * - top, into the partitions
     - +78.6
     - ``u_steer.ev_valid[6]`` to ``u_bank6/ev_valid``
   * - top, west merge to the east stage
     - +131.5
     - ``u_half_west.out_data[58]`` to ``u_east_stage.rsp_flit[54]``
   * - top, east merge to the east stage
     - +155.5
     - ``u_half_east.out_valid`` to ``u_east_stage.rsp_flit[42]``
   * - flat across the boundary
     - +46.1
     - ``u_bank2`` ``b2_count_at_least[4]`` to ``b2_word[28]``, inside the partition

No class needs a change before the next run.
The partition's input budget (40% of the period outside) binds its worst paths, and flat timing, with the top's real paths in place of the budgets, reads 14 ps better.
The merge is about 104 um shorter than the released one, and the top's routed repair kept 60 ps, over its 40 ps aim.

Own checks on the first routed pair
-----------------------------------

Each passed: flat timing (all four sessions), the scan shift of all 12 and 104 chains (the partition's longest 492 flops, the top's 753), the four-state reset run with ``SF_WAYS=6`` (all eight seeds and starts at each level), SLVT (2.0% and 10.0%), banned cells, macro placement against the floorplan, the floorplan checks, the route log's reset nets, the spare check at both levels, and both equivalence proofs against the RTL elaborated at six ways, with the spares in (42 s and 41 s).
The spare check counted 28 groups in the partition and 19 at the top, every input on its group's tie cell, every output open and no spare flop dont_touch; the nearest group lies at most 28 um along the rows from any row point.

Testbench revision
------------------

With ``SF_WAYS`` at 6 the released bench failed four runs (design review row 29).
The same-set and AHB runs named ways 7 and 11, which answer ERROR at six ways.
The workload and backpressure runs failed on the reference model, not on the RTL: in bank 7 set 10 a miss (B2 at mclk 3462) aged way 3 from 6 to 7, and the notice for that way, issued two cycles later, trained its region up, as it must, since it sees the whole result of the earlier lookup. The model had widened that training only downward when the notice arrived, and later expected count 7 where the RTL held 5.

The revision (commit 85dacf3) derives every way number, line index and injection mask from WAYS:

.. list-table:: Cases that named fixed ways or lines
   :header-rows: 1

   * - Case
     - 12 ways, as released
     - Any WAYS
   * - victims in every set (latency run)
     - 13 lookups a set, ways 0 to 7 at count 7
     - WAYS + 1 lookups; below six ways the newest line is evicted by a notice and refilled until ways 0 and 1 reach 7
   * - victims mixed with notices
     - notice of line 3i mod WAYS
     - line iWAYS/4 mod WAYS, the same at 12 ways and four different ways at any size
   * - low-count victims
     - way 7, bank 3's keep mask 1 << 7
     - the last way that a fill leaves at 7 (WAYS - 5, and 1 below seven ways)
   * - forwarded zero count
     - ways 9 and 10
     - ways WAYS - 3 and WAYS - 2, whose regions must have untrained predictor entries
   * - renewed victims
     - way 6
     - way min(6, WAYS - 1)
   * - starved notices, parity in a bank, AHB entry reads
     - lines and ways 5, 8 and 11
     - the same positions taken from WAYS
   * - injection masks
     - WAYS-bit masks
     - the register's 12-bit mask, of which the model keeps the bits below WAYS; below 12 ways a mask of absent ways alone must fail nothing and still disarm

At 12 ways nine of the eleven runs repeat the released logs exactly, with the same lookups, notices, cycles and figures; the same-set run (42,152 to 52,805 mesh cycles) and the parity run (25,914 to 31,323) grew by their new tests.
Every run passes with WAYS at 4, 5, 6, 8, 10 and 12 at both periods.
At four ways the renewed-victims case loses one of its facets (a failed way that holds a high count), because four ways cannot take all five roles of the case.

Survivors of the 1.25 GHz top
-----------------------------

Two mutants survived at the 1.25 GHz top in release 2.0 and were caught at 0.8695 ns (``runs/fast.rst``): a predictor macro's address bit 6 stuck at 0 in bank 1 (#23), and ``ahead_at_least[1]`` stuck at 1 in way 9 of bank 5 (#27).

The period hid them through the bench's random numbers.
Every random value comes from one generator, the AHB master draws three numbers at every idle ``fclk`` edge and the home agent one grant a mesh cycle, and ``fclk`` stays at 2.5 ns, so every mesh-side value after reset moves with the mesh period.
The same-set run's base set was 22 at 0.8 ns and 0 at 0.8695 ns, and the workload's first line ``19b6dfe92fa`` against ``2d4435b9981``.
No directed test trained one predictor word and read its alias, and at 0.8695 ns only the workload happened to make such a pair in bank 1 (a victim mismatch at mclk 7787 in set 9b).
The forwarded-zero case aimed at #27, but its second line took whatever predictor entries it drew, and at 0.8 ns one of them had already been stepped to 3, so both lines ended at count 0 and the correct and the faulty RTL chose the same victim.
The model's victim check also compared a 3-bit count with ``c - 1``, which at count 0 never flagged a wrong way tied at 0; it now reads ``count_low >= c``.

Three directed tests now catch them at both periods:

* every predictor address bit of both macros in every bank (same-set run): one region is trained down by a notice, then eight lines whose word addresses differ from its words in one bit each are looked up and read back, so a stuck or bridged address bit shows in a count;
* a forwarded count of 0 in every way of every bank (same-set run): sixteen regions that share both predictor entries are stepped up to D = 7, every way is renewed to 0, and a miss follows a hit by one cycle, so the victim must be the way at the pointer, with the pointer at 0 and then at 1;
* a line failed in each way in turn and looked up again in the next cycle, which must miss (parity run), for a survivor that the first six-way draw showed (#107, ``inject_ways[3]`` in the update's valid bits).

Each was checked against the fault itself: the mutant netlists of #23 and #27 at 12 ways, a forced forwarded count in bank 2 way 0 and bank 7 way 5 at 6 ways and bank 0 way 11 at 12, a forced predictor address pin at 6 ways, and a hand-made copy of #107 at 6 and 12 ways.

.. list-table:: Revised bench at every configuration (``signoff run --only design,bench`` and ``--only coverage,mutants``)
   :header-rows: 1

   * - Configuration
     - Bench, 11 runs
     - Lines / branches
     - Mutants, all / control
     - #23 / #27
   * - ``sf_bank``
     - pass, 17.8 s
     - 100% / 99.50%
     - 28 of 30 / 20 of 20
     - not drawn
   * - ``kythira_sf``
     - pass, 17.1 s
     - 99.66% / 99.06%
     - 29 of 30 / 20 of 20
     - caught (workload, same-set)
   * - ``sf_bank_fast``
     - pass, 17.2 s
     - 100% / 99.50%
     - 28 of 30 / 20 of 20
     - not drawn
   * - ``kythira_sf_fast``
     - pass, 16.4 s
     - 99.66% / 99.06%
     - 29 of 30 (27 in release 2.0) / 20 of 20
     - caught (same-set, same-set)
   * - ``sf_bank_w6``
     - pass, 9.8 s
     - 100% / 99.50%
     - 28 of 30 / 20 of 20
     - not drawn
   * - ``kythira_sf_w6``
     - pass, 8.7 s
     - 99.66% / 99.06%
     - 29 of 30 / 20 of 20
     - #23's counterpart caught (backpressure); #27's not drawn

The bench times were measured with two sign-off runs at once; the bars are 40 s for all runs together.
The bench figures did not move: one lookup and one notice a cycle, a latency of 8, and 124 dead victims at 0.8695 ns, 136 at 0.8 ns and 1,360 at six ways, with 144 live victims there.
The survivors left are those of the released levels: two in each partition, which no input within the specification reaches, and the clock gate's test enable at each top (``runs/signoff_full.rst``).
The coverage gaps are the released ones.
The scan and four-state reset runs and gate-level simulation were not part of these runs; the whole sign-off runs below include gate-level simulation.

Whole sign-off runs
-------------------

With the revised bench, each six-way level had a whole sign-off run that wrote its record (``--record``, commit 85dacf3 with the record of 9b859a9):

.. code-block:: text

   SIGNOFF PASS sf_bank_w6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=46.53 period_ns=0.8695 setup_slack_ns=0.032948 hold_slack_ns=0.014486 ...
   ir drop/VDD 0.30429 % (at most 1), 2.13 mV at g_way[0].u_way.u_ram.u_ram (8.36, 21.168)
   SIGNOFF PASS kythira_sf_w6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=377.72 period_ns=0.8695 setup_slack_ns=0.060379 hold_slack_ns=0.014464 ...

They took 476 s and 1,276 s, 1,271 s of it the top's DRC.
Sign-off's logic checks (size, equivalence, RTL match, structure, crossings) took the spare cells at both levels without a listed item.
The top's drop is 1.18% on VDD and 1.16% on VSS, so the sum of both levels is 1.49% and 1.47% (``make ir-sum-w6``), and the top's timing model agrees with flat timing within 6.9 ps of the 10 ps bar, the largest difference at ``ahb_haddr[1]`` setup (``make model-check-w6``).
