Top spine width
===============

The plan gave the spine 30 um for about 520 west-to-east wires at its worst cut.
The placed top carries 847 nets across that cut, because the eight 32-bit entry-read buses and the banks' event bits also run to the register block in the middle.
With the spine at 30.24 um a trial global route overflowed 639 gcell edges.
At 32.4 um (120 rows) the same netlist left 11 edges over the adjusted capacity, each with free tracks, so we keep 32.4 um.
The channels between partitions are 2.70 um, against the specification's 12 um, because M7 runs over the partitions and no channel carries wires.

.. list-table::
   :header-rows: 1

   * - Spine
     - Die
     - Edges over capacity
   * - 30.24 um
     - 625.0 x 340.2 um
     - 639
   * - 32.4 um
     - 625.0 x 342.4 um
     - 11, none short of tracks

The top is not yet routed; its overflow after a real global route is still to be recorded.

.. image:: kythira_sf_placed.png
