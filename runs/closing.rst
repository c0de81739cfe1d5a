Closing the sign-off
====================

Before the closing run we went back over what had landed with the ECO and found six things to settle.
Each is given here with its cause, the fix and the run that shows it.
The closing run itself is in ``signoff_full.rst``.

ECO top power and IR drop
-------------------------

``runs/signoff.csv`` gave ``kythira_sf_eco`` 5.45 mW and an IR drop of 0.50%, against 641 mW and 1.97% for the frozen top.
Sign-off counts a hardened block with the power of its own run, and without a report named in the configuration it looks for that run by the block's name.
The ECO top therefore found the frozen partition's run, whose GDS is not the ECO partition's, counted no partition power at all, and its IR analysis left out the partitions' current.
The levels check failed for the same reason.

Each top configuration now names its partition's report, the ECO top the partition's ECO run (commit 8700659).
A whole ECO run of both levels in the project's checkout then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``kythira_sf_eco`` power
     - 5.45 mW
     - 641.9 mW, each partition at 79.56 mW
   * - top drop, VDD and VSS
     - 0.39% and 0.50%
     - 1.97% and 1.94% of 2%
   * - partition and top together (``make ir-sum-eco``)
     - not run
     - 2.53% (VDD) and 2.45% (VSS) of 3%
   * - levels
     - fail
     - pass

That run failed only on two things that the fix itself caused: the pending row for ``levels``, which no longer failed and was removed (cbf76fd), and the record check, since ``runs/signoff.csv`` still held 5.45 mW.
The closing run renewed the record with 641.9 mW.

Own checks of the ECO
---------------------

Flat timing, scan shift, the SLVT share and the two-level IR sum had run on the frozen levels only.
Each now has an ECO target (``flat-timing-eco``, ``scan-eco-LEVEL``, ``vt-eco-LEVEL``, ``ir-sum-eco``, commit 2368699), which ``make signoff`` runs since 7f7f606, reading the ECO netlists, the ECO parasitics on the new RC rules and the updated kit's Liberty.
The four-state reset run is on the RTL, which the ECO leaves unchanged, so one run serves both.
In the closing run the ECO pair gave flat setup +10.4 ps (func, SS) and hold +13.3 ps (FF, func and shift), all 104 chains shifted, SLVT at 4.9% (partition) and 7.0% (top, the 38 cells that the repair moved to another threshold voltage included), and an IR sum of 2.53% of 3%.

Macro placement
---------------

The ``[frozen]`` table compares logic, pins, pin order and outline, and nothing compared macros.
``make macros-LEVEL`` (``scripts/check_macros.tcl``) reads the COMPONENTS of the frozen and the ECO DEF and fails unless the eight partitions in the top, or the fourteen SRAMs in the partition, have the same master, status, location and orientation in both.
Its self-test moves one partition by one site (0.216 um) in a copy of ``tests/cases/macros_frozen.def`` and fails on that partition.
Both levels passed in the closing run.

Extraction correlation
----------------------

Sign-off read the top's west merge path 13 to 15 ps slower than the flow's own extraction, so the ECO repaired with 20 ps of setup margin.
The cause is where each extractor puts a wire's coupling, and the flow's timing now reads sign-off's kind of parasitics (``extraction_correlation.rst``).
The top's flow timing then matches sign-off within 0.2 ps; the routed repair still uses the router's own extraction and keeps its margin.

Crosstalk on the reset inputs
-----------------------------

The router warns that switching neighbours could flip ``frst_n`` and ``mrst_n``, which reach the synchronizers' clear pins.
Wider spacing and a stronger driver did not clear the warning, and the cure needs a floorplan change (``crosstalk.rst``).
It stays open, and the integration notes ask the chip for a strong driver beside the pins.

Rebuilds
--------

A new checkout dated every source file anew, so make rebuilt every stage even where ``build/`` was kept.
Each stage now records the hash of its inputs, targets and settings beside its result, and ``make restamp`` (run first by ``make ci`` and ``make signoff``) dates a result whose record still holds just after its inputs (commit c01fae1).
On the partition's synthesis to clock tree, a fresh clone over the kept results rebuilt nothing, touching files rebuilt nothing, and a changed density setting rebuilt the floorplan, placement and clock tree only.
The clean-clone closing run had no records and rebuilt everything, as before.
The thread count is not among the settings, and the tools' own versions are not recorded.

Hand-off
--------

After the closing run, ``make handoff handoff-eco`` in the same clone (34 s) wrote the frozen and the ECO views of both levels under ``build/handoff``: GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, and the resolved SDC of each mode, with the top's timing model of each mode and corner.
Each resolved SDC was read back and checked for its clocks and for any file or environment read (``kythira_sf.func.sdc`` 1,430 commands, ``kythira_sf.shift.sdc`` 1,814, each partition file 988).

``make model-check`` in the closing run compared the ECO top's model of each mode with flat timing of the routed ECO, at SS and FF, largest difference per port group (model minus flat, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Input setup
     - Input hold
     - Output, latest
     - Output, earliest
   * - west (``req_*``, ``evn_*``)
     - +4.86
     - +5.79
     - +6.59
     - +4.64
   * - east (``rsp_*``)
     - +4.83
     - +5.75
     - +6.58
     - +4.90
   * - AHB-Lite (``ahb_*``)
     - -5.84
     - -3.47
     - +9.06
     - +7.64
   * - resets and scan
     - -7.77
     - -5.49
     - +9.08
     - +7.57

All are within the 10 ps limit, and no edge that flat timing checks lacks a model arc.
The largest differences come from the model's lumped pin load at the clock ports, at the slow corner.
Its self-test, a slow functional model with the ``req_valid`` setup arc 50 ps too long, failed on that port by 45.15 ps, as it must.

CI
--

``.ci/run`` alone on a clean clone of 2d9bb6d, with an empty home folder and nothing else running, passed 39 of 39 steps in 1,394 s (23 minutes).
The longest steps were the top's bench checks (492 s), the partition's (138 s) and the two early sign-off runs (92 s and 57 s).
