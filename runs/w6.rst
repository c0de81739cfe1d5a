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

Not yet run on this layout: the whole sign-off of either level, its bench at six ways (the testbench is being revised, design review row 29), the IR sum and the timing model against flat timing, which need those runs.
