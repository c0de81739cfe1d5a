Extraction correlation at the top
=================================

Sign-off timed the top's west response merge about 15 ps slower than the flow's own routed extraction did.
The first ECO met setup by +6.0 ps on the flow's extraction, and sign-off read -8.65 ps on ``u_half_west.out_data[73]$_DFF_P_/QN`` to ``u_east_stage.rsp_flit[54]$_DFF_P_/D``.
We traced the difference on the frozen top and on the current ECO top, using the routed databases in ``build/kythira_sf`` and ``build/eco/kythira_sf``.

Method
------

We timed each routed database twice in the router's timer, with the flow's SDC, views and settings (func, SS).
One run read the flow's SPEF.
The other read a SPEF made with sign-off's extraction recipe, which uses the same rules file, the DEF and the platform's via resistances.
On the ECO top this recipe gives sign-off's own ``parasitics/SS.spef`` exactly, apart from the header.
The frozen top's sign-off folder held only its layout export, so its file was made again with the same recipe.

On sign-off's file the router's timer gives sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Layout and endpoint
     - Flow's file (ps)
     - Sign-off's file (ps)
     - Sign-off's report (ps)
   * - frozen, worst
     - +7.9 (``out_data[25]``)
     - +11.0 (``rsp_flit[54]``)
     - +11.1
   * - frozen, ``out_data[73]`` to ``rsp_flit[54]``
     - +24.4
     - +11.0
     - 
   * - ECO, worst
     - +20.6
     - +19.6 (``u_steer.u_gate_east_lookup.u_icg/ENA``)
     - +19.5
   * - ECO, ``out_data[64]`` to ``rsp_flit[54]``
     - +24.4
     - +20.1
     - +20.1
   * - ECO, ``out_data[73]`` to ``rsp_flit[54]``
     - +57.5
     - +43.3
     - 
   * - ECO, ``u_bank4`` to ``out_data[49]``
     - +20.6
     - +29.1
     - +29.2

The timer, the derates, the clock latencies and the partition's Liberty pin loads are therefore the same on both sides.
Only the parasitics differ.

Stage by stage
--------------

The frozen top's path from ``u_half_west.out_data[73]`` to ``u_east_stage.rsp_flit[54]`` is given below, in ps and fF, with late derates included.
It runs 385 um along the spine, from x = 227 um through the combining logic at x = 456 um to the east stage at x = 612 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Cell flow
     - Cell sign-off
     - Wire flow
     - Wire sign-off
     - Net C flow
     - Net C sign-off
   * - launch clock
     - 
     - 450.4
     - 458.0
     - 
     - 
     - 
     - 
   * - ``out_data[73]``
     - SDFHx1 R
     - 83.5
     - 82.8
     - 0.0
     - 0.0
     - 0.04
     - 0.02
   * - ``load_slew9126``
     - BUFx2 R
     - 48.5
     - 48.0
     - 1.6
     - 1.9
     - 4.77
     - 4.72
   * - ``rebuffer3883``
     - BUFx2 L
     - 54.1
     - 53.4
     - 5.8
     - 8.5
     - 10.20
     - 10.58
   * - ``load_slew10559``
     - BUFx2 R
     - 62.2
     - 63.2
     - 1.8
     - 2.5
     - 5.13
     - 5.13
   * - ``rebuffer5704``
     - BUFx2 SL
     - 30.4
     - 30.2
     - 1.1
     - 1.3
     - 3.11
     - 3.00
   * - ``load_slew9450``
     - BUFx4f R
     - 49.8
     - 48.4
     - 8.5
     - 11.6
     - 11.69
     - 12.41
   * - ``_16809_``, ``_16810_``
     - FAx1 L (2)
     - 160.0
     - 160.2
     - 0.3
     - 0.3
     - 
     - 
   * - ``remap6009``, ``remap6010``
     - XOR2x1, OAI22x1
     - 54.3
     - 53.8
     - 0.1
     - 0.1
     - 
     - 
   * - ``load_slew10330``
     - BUFx2 R
     - 56.5
     - 57.9
     - 2.6
     - 3.6
     - 6.32
     - 6.92
   * - ``rebuffer3065``
     - BUFx2 R
     - 67.4
     - 69.6
     - 4.3
     - 5.4
     - 8.16
     - 8.51
   * - ``load_slew10711``
     - BUFx3 R
     - 55.0
     - 56.5
     - 2.4
     - 3.2
     - 5.58
     - 5.96
   * - data path
     - 
     - 721.6
     - 724.0
     - 28.5
     - 38.2
     - 
     - 
   * - capture clock
     - 
     - 395.4
     - 402.8
     - 
     - 
     - 
     - 
   * - uncertainty
     - 
     - -26.0
     - -26.0
     - 
     - 
     - 
     - 
   * - setup time and CRPR
     - 
     - -14.0
     - -15.1
     - 
     - 
     - 
     - 
   * - slack
     - 
     - +24.4
     - +11.0
     - 
     - 
     - 
     - 

Of the 13.4 ps, 9.7 ps is wire delay, 2.4 ps is cell delay from the slower slews, and 1.3 ps is setup time at the slower D slew.
The launch and capture clocks are each about 7.5 ps later on sign-off's file, and pessimism removal takes back all but 0.3 ps of that.
The net resistances agree within 1%, and the capacitances within 10%, but the wire delay on the long nets rises by 25 to 50%.

Cause
-----

The two extractions build different RC networks from the same wires.
The flow's extraction cuts each wire into short pieces and spreads its capacitance along them.
Sign-off's extraction keeps a straight run on one layer as a single resistor and puts all of that run's coupling capacitance on its far node.
``net3883`` is one 70 um run on M6, written by sign-off as one 836 ohm resistor with 6.3 fF of coupling at the receiver end.
With the coupling shared between both ends of each resistor, sign-off's file gives almost the flow's delays (Elmore delay to the receiver, pins 0.5 fF each):

.. list-table::
   :header-rows: 1

   * - Net
     - Length on M6 (um)
     - Flow (ps)
     - Sign-off (ps)
     - Sign-off, coupling shared (ps)
   * - ``net3883``
     - 70
     - 5.58
     - 8.30
     - 5.75
   * - ``net9166``
     - 68
     - 6.59
     - 9.89
     - 7.04
   * - ``net3065``
     - 61
     - 4.07
     - 5.11
     - 4.27
   * - ``net10046``
     - 46
     - 2.51
     - 3.41
     - 2.79

Over the eight wired nets of the path, where the coupling sits accounts for 87% of the difference in Elmore delay. The small differences in total capacitance account for the rest.
Short nets go the other way.
Sign-off's total capacitance is 8% lower (73.5 pF against 80.1 pF on the frozen top, median net 0.92), so paths of local logic read faster at sign-off.
Among the 149 frozen endpoints within 50 ps of the flow's worst, sign-off reads from 14.7 ps worse to 14.8 ps better, with a median of 8.8 ps better.
On the ECO top the 301 such endpoints range from 27.2 ps worse to 47.8 ps better.
Paths that are mostly long spine wire, such as the merge to the east stage and the steering to the east clock gates, are the ones that lose.

We ruled out the other suspects:

- Rules file and corner: both sides read the same rules file with one model, and both see the kit update's scaling as +10.0% on the median net.
- Exact or selective extraction: the flow's final SPEF is an exact extraction. On the ECO, the repair's last quick reading (+20.555 ps) and the exact one (+20.558 ps) agree.
- Derates, clock latency and the partition's pin capacitances: the router's timer reproduces sign-off on sign-off's file, so these are the same on both sides.

The router's extraction has no setting that reproduces sign-off's network.
A coarser resistor limit and the older extraction engines that the router offers moved the ECO's ``out_data[73]`` path by at most 2.3 ps, against the 14.1 ps that is needed.

Change
------

The flow now times its final and ECO databases on sign-off's extraction, made from the DEF in the same way (``flow/lib/extract.tcl``, run by the open extractor before the timing sessions; ``flow/lib/timing.tcl`` reads its file).
The routed repair can only extract with the router's own engine, so the ECO keeps its 20 ps setup margin.
That margin is not a bound, because an endpoint can read up to 27 ps worse at sign-off, but the ECO's slack check now judges the repaired layout on sign-off's parasitics and finds such a miss before sign-off does.

The timing sessions of all four databases on the new files, run by the same commands as the make rules, in ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - func setup SS
     - func hold SS
     - func setup FF
     - func hold FF
     - shift hold FF
     - Sign-off setup, hold
   * - ``sf_bank`` frozen
     - +39.0
     - +31.5
     - +163.8
     - +12.6
     - +12.6
     - +48.7, +12.6
   * - ``kythira_sf`` frozen
     - +11.0
     - +38.2
     - +306.7
     - +14.5
     - +14.5
     - +11.1, +14.5
   * - ``sf_bank`` ECO
     - +25.5
     - +31.6
     - +155.4
     - +12.7
     - +12.7
     - +25.7, +12.7
   * - ``kythira_sf`` ECO
     - +19.6
     - +38.6
     - +305.8
     - +14.6
     - +14.6
     - +19.5, +14.6

Three of the four agree with sign-off within 0.2 ps.
The frozen partition's sign-off figure (+48.7 ps) comes from the whole run of 574020a and is 9.7 ps above the flow's; that run's layout was not compared path by path with the current one, so the difference is not explained here.

The partition's 9.7 ps
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 compared the path through ``u_predictor.g_table[0].u_ram.u_ram/addr_in[4]`` from ``lk_line[11]``, the flow's worst at +39.0 ps, with the same path in sign-off's report of the closing run (+50.2 ps; sign-off's worst is another ``lk_line`` path at +48.7 ps).
The frozen partition rebuilds to the same DEF, so the layouts are the same.

- The input budget is set against the mean clock arrival, which the SDC finds when it is read (``at_mean_arrival``). The flow's timing script reads the constraints before the parasitics, so the register chosen is ``u_issue.u_lookup_queue.g_entry[14].stored[22]``, whose clock arrives at 247.3 ps on the parasitics read later. Sign-off reads the parasitics first and chooses ``u_write_buffer.g_entry[0].stored_image[714]`` at 240.0 ps. The flow's input delays therefore start 7.3 ps later.
- The rest of the data path agrees cell by cell, but for ``_35510_`` (OA331x1, SLVT), which the flow times at 38.4 ps and sign-off at 34.6 ps with the same load.
- A scratch session of the flow's timer that read the parasitics before the constraints chose ``stored_image[181]`` at 240.3 ps and read the partition's worst setup slack as +46.0 ps.

So 7 ps of the difference is the order in which the flow reads its files, and it makes the flow's partition figures pessimistic.
The 3.8 ps on the OA331 cell, and the 2.7 ps left at the worst path, were not explained.
The top's timing reads its files in the same order, but its figures agree with sign-off within 0.2 ps, and we did not check whether both choose the same register there.
The timing script was left as it was for release 1.1, since the frozen levels' reports come from it.
With the 1.25 GHz grade it reads the parasitics before the constraints (commit 065e3a6 onward; ``flow/lib/timing.tcl``), which changes only reports, no database.
On release 1.1's layouts, rebuilt from unchanged inputs, the func SS setup slack of its reports moved as follows (the other modes and corners were not compared):

.. list-table:: Flow timing of release 1.1's layouts, func SS setup in ps
   :header-rows: 1

   * - Layout
     - Constraints first
     - Parasitics first
     - Sign-off, release 1.1 run
   * - partition, frozen
     - +39.0
     - +46.0
     - +48.7
   * - top, frozen
     - +11.0
     - +11.0
     - +11.1
   * - partition, ECO
     - +25.5
     - +25.5
     - +25.7
   * - top, ECO
     - +34.1
     - +34.1
     - +34.4

The 2.7 ps left at the frozen partition is the part that stays unexplained.

Margin at the top
-----------------

On sign-off's parasitics, the frozen top's worst endpoints are ``rsp_flit[54]`` (+11.0 ps), ``u_half_west.out_data[25]`` (+11.5), ``u_half_west.g_queue[0].u_queue.used[2]`` (+11.6), ``u_bank3/lk_txn[5]`` (+12.9), ``u_half_west.out_data[52]`` (+16.9) and ``u_half_east.out_data[87]`` (+17.5).
We tried the following in the timer alone, with the wires kept as they are and without legalizing or routing again:

- Upsizing: the spine repeaters are mostly BUFx2, each driving 35 to 70 um of M6. With the six BUFx2 on the ``rsp_flit[54]`` path made BUFx4f, its slack went from +11.0 to +65.9 ps, and to +104.5 ps with LVT repeaters and an SDFHx2 launch flop. Making the four BUFx2 on the ``u_bank0`` path to ``out_data[25]`` BUFx4f took it from +11.5 to +53.5 ps.
- These two fixes move the top's worst slack only to +11.6 ps, because the endpoints behind them are close. To recover margin, the routed repair must work on all endpoints within about 20 ps of the worst. On the new kit the ECO's margin round did this with 57 resized cells and 10 pin swaps, and sign-off read +19.5 ps.
- Layer assignment: the long runs already lie on M6, the top's highest horizontal signal layer (M7 is vertical, and M8 and M9 carry the grid), so no faster layer is left.
- Useful skew: ``rsp_flit[54]`` is the only east-stage bit with less than 80 ps of setup slack, and it drives its port with 268 ps to spare. Its clock could come later by up to about 14 ps, which is bounded by its scan-input hold at FF (+26.0 ps, less the 12 ps routed hold margin). The port-register window (within 43.5 ps of the mean arrival, 436.1 ps, with this register at 432.2 ps) would allow more. This was not tried.
- Placement: the launch register ``out_data[73]`` has 116 ps of slack on its input and sits 229 um west of the logic that it feeds. Moving it east would trade output wire for input wire. This was not measured.

Not checked
-----------

- The what-ifs changed cells in the timer only. Footprints, legalization, routing and hold at FF after upsizing were not checked.
- With sign-off's file, the router's timer reads the FF setup 3.8 ps higher than sign-off does. This was not investigated.
- Sign-off's slack check was not run again.
