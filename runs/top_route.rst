Top route
=========

The top was first routed over the partition abstract as the view writer gave it: one obstruction per layer from M1 to M6 over the whole partition, reaching 23 nm past the outline and covering the M5 pins.
No wire of the top could reach a pin without touching it, and detailed routing left 10,972 router violations.

Pin edge of the abstract
------------------------

We now build the abstract from two views of the routed partition (``flow/lib/abstract.tcl``).
Below the last 0.5 um of the pin edge it keeps the obstruction of every occupied layer.
Along the pin edge the M5 obstruction is made of the routed M5 shapes themselves, and any shape that overlaps a pin is cut back below it, since it belongs to the pin's own net.
M6 stays blocked up to the outline.

With M6 also opened along the edge, the router dropped a via onto M6 at every pin.
The pins stand one M5 track (48 nm) apart and the pin band holds one M6 track, so neighbouring vias collided: 3,320 violations, all at the north row's pin edge (V6 cut shorts, M6 end-of-line spacing).
Keeping M6 blocked inside the partition and adding a strip free of M6 in the spine in front of every pin edge (``pin_escape_depth`` in ``flow/kythira_sf/config.tcl``) makes each pin leave on M5 and spreads the vias up to M6 beyond the strip.
The detailed route then had no violation.

Reset bypass and shift hold
---------------------------

Extracted timing of that layout failed in two places, and sign-off's slack check agreed (``--only slack``, commit 0d91489):

::

    fail setup/func/SS: -0.33556 ns (at least 0), mrst_n to u_bank3/mrst_n; 841 of 11904 endpoints miss
    fail hold/shift/SS: -0.053994 ns (at least 0), evn_flit[11] to u_ingress.evn_flit_q[11]$_DFF_P_/D; 104 of 11901 endpoints miss

- Synthesis had written the reset synchronizers' scan bypass (``scan_mode ? rst_n : held``) as an OA222 with the consensus term ``rst_n | held``.
  With ``scan_mode`` held at 0 the output no longer depends on ``rst_n``, but the timer cannot see that, so the pin's path to every reset load stayed live in func.
  The bypass is now a kit AO22 and inverter inside ``sf_reset_sync``, kept by synthesis, which case analysis closes.
- In shift every port's minimum input delay is zero, while the flow repaired hold against the functional budgets.
  The flow now takes each port's minimum from shift.
  The hold buffers this added on ``mrst_n`` then used up the bound of one mesh period into the fabric side's reset synchronizer (-72 ps), so that path is now bounded by one fabric period, as any other fclk input.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Router violations
     - Global route
     - func setup SS
     - hold FF
     - shift hold FF
   * - abstract as written
     - 10,972
     -
     -
     -
     -
   * - M5 and M6 opened along the pin edge
     - 3,320
     - 2 edges over adjusted capacity
     -
     -
     -
   * - M5 opened, M6 strip of 0.4 um
     - 0
     - 21 edges over adjusted capacity
     - -329.6 ps
     - +13.4 ps
     - -44.6 ps
   * - with the reset bypass and shift hold repair (7898173)
     - 0
     - 21 edges over adjusted capacity
     - +52.4 ps
     - +12.5 ps
     - +12.5 ps
   * - merge cells padded, M6 strip of 0.2 um
     - 0
     - 3 edges over adjusted capacity
     - +70.9 ps
     - +15.4 ps
     - +15.4 ps

Setup and hold in this table are the flow's extracted timing, one mode and corner a session, with the partitions timed by their Liberty views.
Global route
------------

The 21 edges over the adjusted capacity lay in the spine along the north row's pin edge, where the west half's response merge packs next to bank 5's pins and the M6 strip takes six tracks.
Padding the merge cells by two sites each side and narrowing the strip to 0.2 um (three M6 tracks) left 3 edges, each with free tracks, and the detailed route stays clean.
Lowering the M4 and M6 reserve from 0.2 to 0.15 as well still left 2, so the reserve was kept.
No gcell edge of the top is short of tracks; runs.rst counts overflow that way.

On the layout of 7898173 sign-off's slack, clocks, electrical, sdc, constrained and exceptions checks all passed: setup +0.069 ns, hold +0.012 ns.

Sign-off findings
-----------------

The first whole sign-off run of the top (``signoff_full.rst``) found two faults of the layout that the router's own check had not:

- 16 M5 end-of-line faults between the top's wires on partition pins and the abstract's obstruction, which ended 24 nm below each pin. That obstruction was the pin's own routed metal, so the abstract now adds it to the pin. The routed shapes are read unbloated, since bloated shapes merged across neighbouring pins.
- Port inputs that met logic with no buffer, because setup repair had removed their buffers. Placement now holds each port's net and its one buffer.

With the port nets held, repair took a different course and left less setup margin in the response merge. The worst path runs from ``u_bank0/rs_valid`` through the west merge's select to ``u_half_west.out_data[25]``, at +7.9 ps in the flow's extracted timing and +11.1 ps in sign-off (commit 9cd8b90).
The late kit update's higher wire capacitance will take that margin, so the ECO has to recover it there.
