Reset inputs and crosstalk at the top
=====================================

The router's routed repair of the top warns that switching neighbours could flip two nets ahead of set or reset pins, the worst being ``frst_n`` at 0.69 of the supply.
The same warning stands after the ECO (0.70).
No limit of the specification or of sign-off covers it, and we looked at it because a glitch there would reset a clock domain.
The log lines are in ``tools/logs/crosstalk.txt``.

The nets
--------

Both nets are the reset input ports ``frst_n`` and ``mrst_n``.
Their pins sit on M7 on the south edge (x = 312.0 and 311.6 um), in the 40 um span that holds the clocks, resets and the top's scan ports.
The first buffer of each (``rebuffer55`` and ``rebuffer56``, BUFx2) stands in the bottom row of the spine, 156 um north of the pin, since no standard-cell row lies nearer: the partitions fill the die between the edge and the spine.
The port wire therefore runs 154 um on M7 over the partition channel, held only by the outside driver (BUFx4 in the constraints).

Both reach asynchronous pins:

- ``frst_n`` drives, through ``rebuffer55``, the fabric reset synchronizer's bypass (``u_fabric_reset.u_bypass``, AO22), whose output clears both of its flops (``held`` and ``meta``, DFFASRHQNx1, pin RESETN).
- ``mrst_n`` drives, through ``rebuffer56``, the bypasses of ``u_mesh_reset`` and ``u_mesh_reset_fabric`` and so the clear pins of their flops.

A pulse on either would reset the domain behind it, so the timed paths (recovery and removal at the synchronizers, and the maximum delay from ``mrst_n`` into ``fclk``) do not cover it.

On the frozen ECO top's parasitics, ``frst_n`` carries 20.8 fF, of which 7.4 fF is coupling to ``scan_mode`` (static in functional mode) and 4.7 fF to ``fclk``.
``mrst_n`` carries 18.5 fF, with 4.7 fF of coupling to ``fclk``.
The neighbour that switches is the fabric clock, whose pin lies next to them in the same span.

Attempts
--------

Each was run as a scratch ECO of the frozen top (``flow/lib/eco.tcl`` with a change, results apart), and judged by the router's own figure after its repair round:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Coupling of ``frst_n`` (fF)
     - Worst net and figure
     - Nets flagged
   * - ECO as landed
     - none
     - 12.0
     - ``frst_n``, 0.70
     - 2
   * - 1
     - both nets routed again with a rule of twice the spacing
     - 4.7
     - ``frst_n``, 0.69
     - 2
   * - 2
     - four times the spacing
     - not separated by extraction
     - ``mrst_n``, 0.68
     - 2
   * - 3
     - four times the spacing, and a BUFx12f driver at both pins in the constraints
     - not separated by extraction
     - ``frst_n``, 0.65
     - 1

Spacing took the static neighbour away and left the clock at its own doubled spacing, but the router's figure barely moved.
A driver three times stronger moved it by 0.04.
The figure follows the length of the wire that no buffer of ours drives, and the cure that it names, a buffer near the pin, needs rows at the south edge or the reset pins at the spine's end.
Both change the floorplan or the pins, which the ECO keeps frozen.

Outcome
-------

The warning is not gone, and none of the three changes was kept.
The integration notes ask the chip to drive both resets from a buffer beside the pins and to hold them steady while the block runs.
A floorplan with a few rows under the south pin span, or the reset pins moved to the spine's south end, is the fix for a later revision of the layout.
