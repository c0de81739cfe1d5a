Reset inputs and crosstalk at the top
=====================================

The router's routed repair of the top warns that switching neighbours could flip two nets ahead of set or reset pins, ``frst_n`` and ``mrst_n``.
In release 1.0 the ECO top gave ``frst_n`` at 0.70 of the supply.
No limit of the specification or of sign-off covers this, and we looked at it because a glitch there resets a clock domain and no timed path covers it.
The router's lines are in ``tools/logs/crosstalk.txt``.

The nets
--------

Both reset pins sit on M7 on the south edge (``mrst_n`` at x = 311.63 um, ``frst_n`` at 312.02 um), with ``fclk`` between them at 311.76 um.
Their first buffers (``rebuffer55`` and ``rebuffer56``, BUFx2) stand in the bottom row of the spine, 156 um north, since the partitions fill the die between the edge and the spine and no row lies nearer.
In release 1.0 both ran north on M7 over ``u_bank1``, ``frst_n`` at x = 311.12 um, ``fclk`` at 311.31 um and ``mrst_n`` at 311.50 um, 0.192 um apart for about 154 um, driven only by the chip's driver (BUFx4 in the constraints).
``frst_n`` reaches the clear pins of the fabric reset synchronizer through its bypass cell, and ``mrst_n`` those of both mesh reset synchronizers.
The neighbour that switches is the fabric clock.

What the router's figure follows
--------------------------------

Each test was one change on the routed ECO top of release 1.0, followed by the routed repair as the ECO runs it, with scratch scripts outside the repository.
Couplings are from the router's extraction after the repair.

.. list-table::
   :header-rows: 1

   * - Test
     - Change
     - Coupling of ``frst_n`` (fF)
     - Coupling of ``mrst_n`` (fF)
     - Router's worst net and figure, nets flagged
   * - none
     - release 1.0 as routed
     - 12.0 (7.4 to ``scan_mode``, 4.7 to ``fclk``)
     - 4.7 (``fclk``)
     - ``frst_n`` 0.70, 2
   * - pin buffer
     - a BUFx4 of the block on each reset, on scratch rows at the channel mouth (y = 2.16 um)
     - 12.0 on the buffered net
     - 4.6 on the buffered net
     - buffered ``frst_n`` 0.70, 2
   * - apart
     - both resets routed again with the M7 tracks beside ``fclk`` blocked
     - 0.0
     - 0.0
     - ``mrst_n`` 0.68, 2
   * - apart, exact
     - the same, with the repair's extraction exact for every net
     - 0.0
     - 0.0
     - ``mrst_n`` 0.69, 2
   * - repeater at 114 um
     - a BUFx4 repeater on each reset in the channel at y = 114.21 um, 112 um from the pin
     - 5.8 (to ``mrst_n``)
     - 5.8 (to ``frst_n``)
     - ``frst_n`` 0.64, 1
   * - repeater halfway
     - the same at y = 78.03 um
     - 3.9 (to ``mrst_n``)
     - 3.9 (to ``frst_n``)
     - none
   * - repeater at 71 um
     - the same at y = 71.01 um, under an M8 VSS strap
     - 3.6 (to ``mrst_n``)
     - 3.6 (to ``frst_n``)
     - none

Release 1.0 had tried twice and four times the spacing (0.69 and 0.68) and a BUFx12f driver in the constraints (0.65).
The figure does not follow the coupling that extraction finds: with no coupling at all it stayed at 0.68.
It follows the length of the run that leaves the pin before the first buffer, and the driver a little, and a buffer of the block at the pin reads as a driver of the same strength.
Only a repeater partway up the run cleared it.

Rows in the channel
-------------------

The channel between ``u_bank1`` and ``u_bank2`` (x = 311.80 to 314.50 um) holds no rows, because the floorplan keeps rows 1.08 um off the partitions and cuts pieces under 14 um.
An ECO step (commit e8420e5) put two rows of 42 sites there at y = 70.47 um, four sites off each partition and with a tap cell each, and a BUFx4 repeater on each reset.
It drew M1 and M2 rails with a via every micron, a single-cut stack from each VDD rail to the channel's M5 VDD strap (x = 312.96 um), and one from the VSS rail to the M8 VSS strap above (x = 313.15 um, strap y = 70.16 to 71.76 um), each with pads long enough for the layer's minimum area.
The router then found no net ahead of a set or reset pin that neighbours could flip, its repair reached 21.4 ps of setup slack in its own reading, and its DRC report was empty.

Sign-off's frozen check failed on it (run on commit 62a3d01, the same step with the repair aimed at 30 ps):

.. code-block:: text

   FAIL  frozen       3 of 4 items passed
           fail outline: 1 changes: core (was 2.16 156.06 622.836 186.3, is 2.16 70.47 622.836 186.3)
   ERROR placement    3 of 4 items passed
           error legal: check_placement gave no verdict

Sign-off takes the core as the extent of the rows, and the frozen top's rows are those of the spine alone (y = 156.06 to 186.30 um), so a row anywhere south or north of the spine moves the core.
Rows at the channel mouth would move it by the same rule.
Outside the spine's rows there is no place for a cell that the frozen outline allows, and the length from the pin to the spine is fixed by the pins and the partitions.
The step was replaced (commit 7a47b35).

What release 1.1 ships
----------------------

The ECO step of the top (``flow/kythira_sf/eco_step.tcl``) blocks M7 each side of the clock's run over the south partitions, routes both resets again, and removes the blockages.
The blockages keep 0.072 um, the layer's spacing to wide metal, from the clock and from the neighbours (at 0.064 um, the clock rule's own spacing, the router moved ``fclk`` beside ``scan_en`` instead).
The step fails if ``fclk`` moves.
``frst_n`` now runs on M7 at x = 312.40 um, east of the 0.544 um M7 VDD strap (x = 311.69 to 312.23 um), and ``mrst_n`` leaves M7 at y = 2.66 um and runs on M5 in the channel under that strap.
No row, cell or supply shape was added for it.

Couplings below are from sign-off's kind of extraction (``7_eco.rcx.spef``), for release 1.0 from the same extraction of its ECO database.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver before the first buffer
     - M7 within 0.5 um of ``fclk`` (um)
     - Total and coupling capacitance (fF)
     - Largest switching neighbour (fF)
     - Router's figure
   * - ``frst_n``, 1.0
     - chip (BUFx4)
     - 155.4
     - 20.0, 12.6
     - ``fclk`` 5.1 (7.5 to ``scan_mode``, static)
     - 0.70
   * - ``frst_n``, 1.1
     - chip (BUFx4)
     - 0.6
     - 19.2, 2.3
     - ``scan_out[100]`` 2.2, on M5 beside and below
     - flagged, below ``mrst_n``
   * - ``mrst_n``, 1.0
     - chip (BUFx4)
     - 156.1
     - 18.0, 5.1
     - ``fclk`` 5.1
     - flagged, below ``frst_n``
   * - ``mrst_n``, 1.1
     - chip (BUFx4)
     - 2.0 (the escape at the pin)
     - 14.9, 0.2
     - ``fclk`` 0.1
     - 0.68

``fclk`` itself now carries 0.1 fF of coupling, against 10.1 fF in release 1.0.
The ``scan_out[100]`` wire is driven by a port buffer from the last flop of a top chain, so it can toggle in functional mode.

The router still flags both nets, worst ``mrst_n`` at 0.68, since its estimate follows the unbuffered length.
The frozen top keeps its own warning (``frst_n`` at 0.69), since it is not shipped and its scripts stay as released.

Pictures
~~~~~~~~

``runs/kythira_sf_south_pins_frozen.png`` and ``runs/kythira_sf_south_pins_eco.png`` show x = 309.6 to 314.6 um and y = 0 to 5 um of the frozen and the ECO top, with M4 to M7 drawn (``make eco-images-kythira_sf``, commit 714b745).
The grey area at the upper left is ``u_bank1``, the one at the right ``u_bank2``, and the dark red bar from y = 2.9 um up is the M7 VDD strap.
In the frozen layout ``scan_en``, ``scan_mode``, ``frst_n``, ``fclk`` and ``mrst_n`` leave the escapes at the bottom and run up together over ``u_bank1``; in the ECO layout only ``scan_en``, ``scan_mode`` and ``fclk`` run there, ``frst_n`` turns north east of the strap and ``mrst_n`` ends its M7 under the strap at y = 2.66 um and goes on in M5.
The whole shipped top is ``runs/kythira_sf_eco_routed.png``.

Partition pins and the edge warning
-----------------------------------

The same repair warns that switching neighbours may give over 71.3 ps edges at pins among the hardened blocks: 4,845 pins in release 1.0 (worst ``scan_out[7]``, 136 ps) and 4,435 in release 1.1.
Sign-off times no crosstalk, so we checked which of those lie on paths with little slack.
``make eco-block-pins`` lists every partition pin with its class, the length of its top net and its slack in the functional mode, setup at SS and hold at FF on sign-off's kind of parasitics (``flow/lib/block_pins.tcl``, ``scripts/block_pins.py``).
There are 2,568 signal pins, so the router's count also takes in pins of cells on nets that cross the partitions.

===============  =====  =======================  ======================  ======================
Class            Pins   Worst setup, 1.0 (ps)    Worst setup, 1.1 (ps)   Worst hold, 1.1 (ps)
===============  =====  =======================  ======================  ======================
function, in     1,000  22.7                     34.1                    72.5
function, out    1,344  27.8                     36.8                    55.4
scan, in         112    228.1                    228.0                   39.7
scan, out        96     297.4                    297.5                   61.8
clock, reset     16     27.8                     36.8                    55.4
===============  =====  =======================  ======================  ======================

In release 1.0 eight functional pins lay on paths with under 30 ps of setup slack: ``lk_line[17]`` of ``u_bank3`` and ``u_bank7`` (a 94.8 um request-bus net, 22.7 ps), ``lk_txn[9]`` of the same banks (79.6 um, 23.9 ps), ``mt_done`` of ``u_bank4``, ``rs_valid`` of ``u_bank4`` and ``lk_line[8]`` of ``u_bank1`` and ``u_bank5``.
No pin had under 10 ps of hold slack, and the scan pins, whose neighbours switch in both modes, have over 200 ps of setup slack.
The routed repair read those paths as much as 8 ps faster than sign-off's kind of extraction does (run record Extraction correlation at the top).
With the repair aimed at 30 ps, five pins still read under 30 ps, the worst at 22.6 ps, so the ECO step has it aim at 40 ps instead of 20.
Its repair then took two rounds (31.1 and 49.1 ps in its own reading), and on sign-off's kind of parasitics no functional partition pin has under 30 ps of setup slack, the worst being 34.1 ps.
The top's worst setup slack in the flow's timing moved from 19.6 to 34.1 ps.
The clock and scan pins keep their warning with the reason above, since their paths have 36.8 ps of setup and 39.7 ps of hold slack or more.

Outcome
-------

The warning on the reset inputs is not gone.
Three attempts this release (a pin buffer, the resets apart from ``fclk``, a repeater on channel rows) and three in release 1.0 show that the router's estimate clears only with a repeater partway up the run, which needs rows outside the frozen core.
The layout that ships takes the clock's coupling off both resets, and the integration notes keep the request for a strong driver beside the pins.
A floorplan with rows in the south channel, or the reset pins at the spine's south end, is the fix for a later revision of the layout.
