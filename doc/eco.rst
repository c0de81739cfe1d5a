Late kit update ECO
===================

After the frozen design first routed, the kit was updated: the minimum-drive SLVT inverters and the four-input SLVT AOI and OAI cells are banned, and wire capacitance rises by 10% on M1 to M5 and by 6% on M6 and M7.
We close the update by ECO on the frozen routed database of each level, with outlines, pins and macro placement unchanged, and the RTL and the frozen flow as they stand.

The updated kit
---------------

``make kit-update`` (``scripts/kit_update.py``) writes the updated platform as a copy outside the checkout, which every later step takes as its platform.
Files that the update does not touch are links to the installed kit.

- Banned cells are picked from each SLVT cell's Liberty function: an inverter of drive x1 or less, and an AOI or OAI over separate input groups with four inputs in all.
  That gives 16 cells: INVxp33, INVxp67 and INVx1, AOI211 (2), AOI22 (3), AOI31 (2), OAI211 (1), OAI22 (3) and OAI31 (2).
  They are set ``dont_use`` in the Liberty files of every corner, so neither synthesis nor repair can pick them, and their views are taken out of the cell LEF, so nothing can place them.
- Capacitance is scaled by layer in ``setRC.tcl``, which placement, the clock tree and repair use for estimates, and in the extraction rules, which give the routed parasitics.
  The coupling and fringe columns of every table of M1 to M7 are scaled; resistance is not changed.

``make kit-update-check`` reads the copy again and fails on a banned cell that is still usable, a figure not scaled by its factor, a missing file, or any other difference from the installed kit.
The manifest next to the copy lists every banned cell and every scaled figure before and after.

What the ECO does
-----------------

``make eco-LEVEL`` (``flow/lib/eco.tcl``) reads the level's frozen routed database with the updated kit and then:

1. Swaps each banned instance for the LVT cell of the same function and drive.
   The two have the same footprint and pins, so no wire moves, and LVT is not restricted.
2. Removes the fillers and runs the level's own step, where there is one (``flow/LEVEL/eco_step.tcl``).
3. Repairs setup and hold on parasitics extracted with the new rules, routing again only the nets that the repair changed.
4. Puts the fillers back and writes the ECO database, netlist, parasitics and GDS.

Since release 1.1 the top has such a step.
It routes ``frst_n`` and ``mrst_n`` again away from ``fclk``, whose M7 run they flanked from the south pins to the spine, and has the repair aim at 40 ps of setup slack instead of 20, so that, against the router's warning of slow edges among the partitions, no functional partition pin lies on a path with under 30 ps of setup slack on sign-off's kind of parasitics.
It adds no cell, row or supply shape.
The reasons and the figures are in the run record Reset inputs and crosstalk at the top (``runs/crosstalk.rst``).

The partition goes first, and its ECO timing views time the top's ECO.
The partition's abstract is the frozen one, since the outline and pins do not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Banned instances swapped
     - Other changes
     - Changed share of cells
   * - ``sf_bank``
     - 134 (133 INVx1, 1 AOI22x1)
     - none
     - 0.33% of 40,302
   * - ``kythira_sf``
     - 221 (201 INVx1, 20 OAI22x1)
     - no cell resized, added or moved, ``frst_n`` routed again and ``mrst_n`` left on its frozen route
     - 0.94% of 23,619

The figures are those of the ECO of 452ea92, release 4.1.
The ECO logs (``7_eco.log``) give the number of instances swapped at each level, and a comparison of the frozen and ECO DEF files splits them by cell.
The changed shares are those of the two ECO sign-off runs.
On these layouts the repair changed no other cell at either level.
Sign-off read the partition's setup slack at SS as +30.2 ps frozen and +22.3 ps on the new RC, and the top's as +69.1 ps frozen and +56.2 ps after the ECO.
The flow's timing reports read parasitics made the way sign-off makes them, so the ECO's slack check sees what sign-off sees (``runs/extraction_correlation.rst``).
The ECO run record (``runs/eco.rst``) holds the figures of release 1.1's ECO.

Sign-off of the ECO
-------------------

``signoff/sf_bank_eco.toml`` and ``signoff/kythira_sf_eco.toml`` share every setting of the frozen configurations except the platform: they read the updated kit's LEF, Liberty and extraction rules, and their ``[frozen]`` table compares the ECO layout with the frozen one (logic, pins, pin order and outline).
A goal bounds the changed cells to a tenth.
The banned cells' own LEF is read as well, only so that the frozen layout can be read; ``make banned-LEVEL`` holds each ECO layout free of them.
``make signoff`` runs both ECO sign-offs after the frozen ones.
``make macros-LEVEL`` compares the partitions' and SRAMs' locations and orientations between the frozen and the ECO layout, which the ``[frozen]`` table does not.

Results
-------

The release 4.1 run, a clean-clone ``make signoff SIGNOFF_ARGS=--record`` of 452ea92, lost its first sign-off of ``sf_bank_eco`` when the machine ran out of memory, and ``kythira_sf_eco`` then failed the power, IR and levels checks, which read the partition's report.
Both were signed off again in the same clone, one at a time, and both gave SIGNOFF PASS (``runs/entry_read.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sf_bank_eco``
     - ``kythira_sf_eco``
   * - setup slack (func, SS), hold slack (FF)
     - +22.3 ps, +14.4 ps
     - +56.2 ps, +13.4 ps
   * - cells changed
     - 134 swapped (0.33%)
     - 221 swapped, none added or moved (0.94%)
   * - banned cells left
     - 0
     - 0
   * - static IR drop (VDD), power
     - 0.39%, 80.06 mW
     - 1.98%, 646.13 mW with the partitions
   * - flat timing of the ECO pair
     - 
     - +16.6 ps setup, +13.7 ps hold (``make flat-timing-eco``)
   * - outline, pins, macros
     - unchanged
     - unchanged

The partitions' drop and the top's add to 2.37% of the 3% a rail.
In that run ``make kit-update`` banned 16 cells and scaled 9 figures of ``setRC.tcl`` and 2,005 rows of the extraction rules, and ``make kit-update-check`` passed on the same kit in our own checks of 452ea92.
