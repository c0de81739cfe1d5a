Metal revision A1 of the six-way top
====================================

Revision A1 adds the counter freeze (CTRL[1] FREEZE, CONFIG[27:24] REVISION) to release 3.0's routed six-way top from its spare cells (``doc/plan.rst``, section Metal revision A1).
The flow stages are in ``flow/a1.mk`` and ``flow/kythira_sf_w6_a1``.
The figures below come from the layout built from the files of commit 7f20781 (patch, routing and its hints), unless a paragraph names another, and from A1's sign-off runs on that layout.
Runs on the first layout, from the files of commit b40ad10, are kept where they decided something.

Feasibility count
-----------------

Read from A0's routed netlist and DEF with the patch script's own queries:

* Each counter's clock-gate enable is an INVx1 of an AND5 (the idle term), alone on the enable net. A NOR of the idle term and a hold term replaces that inverter on the enable pin: one two-input gate a counter, eleven in all, with the old inverter left driving nothing.
* Holding the events at the input stage instead would move about 55 reset pins of the 44 step registers, which share their reset nets with the credit logic and the mesh registers. We chose the enables.
* The hold term is FREEZE and not clear: a NAND of FREEZE and counter_clear's QN, and an inverter in each group that holds enables.
* FREEZE's next state: the CTRL write strobe comes from the handshake's start term, the write register and the index decode that counter_clear already uses (``_07072_``, ``net7702``, ``net6996``, ``_13349_``), and the reset and its complement from the reset tree. Six gates, with the spare flop holding the complement, since it has only QN.
* Read-back: snapshot[1]'s data is an inverter of an AND5; a NAND of that AND5 and (index 0 and FREEZE) replaces it. Three gates, two shared with the write strobe.
* CONFIG[24]: C1 of the bit's OA331 is the ID/STATUS decode of haddr[2]; a NAND of the access term and (haddr[2] and haddr[3]) reads CONFIG like ID. Two gates and a buffer.
* In all 32 gates and one flop. The counters, mesh registers and AHB slave lie between x = 240 and 280 um, where three of the top's 19 groups stand (x = 233, 260 and 287 um). The enables take most of those, so the FREEZE flop and its next state go to columns 11 and 12 (x = 314 and 341 um), and gates that drive new wires of 50 um or more are drive-2 cells or buffers.

The comparison of the A1 and A0 synthesized netlists (``compare-a1``, cones cut at registers and proved by Yosys) lists exactly that change::

   added u_mesh_regs.freeze$_SDFFE_PP0P_/D
   changed u_ahb.ahb_hrdata[24]$_SDFFE_PP0P_/D
   changed u_counters.g_counter[0..10].u_gate.u_icg/ENA   (11 endpoints)
   changed u_mesh_regs.snapshot[1]$_DFF_P_/D

The patch stops if the endpoints it makes differ from that list.

The patch, cell by cell
-----------------------

From ``build/a1/kythira_sf/patch_table.tsv``; the used list is ``eco/a1/used_spares.txt``::

   spare             kind   function            x_um      y_um      inputs
   spare_12_3_buf    buf    a1_freeze_far       340.092   129.060   a1_freeze
   spare_11_3_nand2  nand2  a1_hold_n           313.200   129.060   a1_freeze,net307
   spare_8_3_buf     buf    a1_hold_west        231.390   129.060   a1_hold_n
   spare_11_3_aoi22  aoi22  a1_ctrl_n           314.442   128.790   net6996,_13349_,net6996,_13349_
   spare_12_3_inv    inv    a1_ctrl             339.876   129.060   a1_ctrl_n
   spare_11_3_oai22  oai22  a1_readback_n       314.982   128.790   a1_ctrl,a1_ctrl,a1_freeze_far,a1_freeze_far
   spare_9_3_nand2   nand2  a1_snapshot_d       258.984   129.330   _07857_,a1_readback_n
   spare_10_3_nand2  nand2  a1_write_n          285.984   129.060   _07072_,net7702
   spare_9_3_buf     buf    a1_wdata1           258.660   129.060   _07625_
   spare_12_3_nand2  nand2  a1_ctrl_or_reset_n  340.362   129.060   a1_ctrl,net11355
   spare_12_3_nor2   nor2   a1_load             340.902   129.060   a1_write_n,a1_ctrl_or_reset_n
   spare_12_3_oai22  oai22  a1_keep             342.144   129.060   net11553,a1_load,net11553,a1_load
   spare_12_3_aoi22  aoi22  a1_freeze_d         341.604   129.060   a1_load,a1_wdata1,a1_keep,a1_freeze
   spare_10_3_buf    buf    a1_access           285.714   129.060   _07561_
   spare_7_3_aoi22   aoi22  a1_config_n         205.686   129.060   net17,net21,net17,net21
   spare_7_3_nand2   nand2  a1_config_select    204.444   129.060   a1_access,a1_config_n
   spare_7_3_inv     inv    a1_hold_7_3         203.958   129.060   a1_hold_west
   spare_8_3_inv     inv    a1_hold_8_3         231.174   129.060   a1_hold_west
   spare_9_3_inv     inv    a1_hold_9_3         258.444   129.060   a1_hold_n
   spare_10_3_inv    inv    a1_hold_10_3        285.498   129.060   a1_hold_n
   spare_11_3_inv    inv    a1_hold_11_3        312.714   129.060   a1_hold_n
   spare_9_3_oai22   oai22  a1_enable_0         260.604   129.330   _07122_,a1_hold_9_3,_07122_,a1_hold_9_3
   spare_10_3_nor2   nor2   a1_enable_1         286.524   129.060   _07125_,a1_hold_10_3
   spare_10_3_aoi22  aoi22  a1_enable_2         287.226   129.060   _07128_,_07128_,a1_hold_10_3,a1_hold_10_3
   spare_10_3_oai22  oai22  a1_enable_3         287.766   128.790   _07131_,a1_hold_10_3,_07131_,a1_hold_10_3
   spare_11_3_nor2   nor2   a1_enable_4         313.740   129.330   _07134_,a1_hold_11_3
   spare_9_3_nor2    nor2   a1_enable_5         259.362   128.790   _07137_,a1_hold_9_3
   spare_9_3_aoi22   aoi22  a1_enable_6         260.064   129.330   _07140_,_07140_,a1_hold_9_3,a1_hold_9_3
   spare_7_3_oai22   oai22  a1_enable_7         206.226   129.060   _07143_,a1_hold_7_3,_07143_,a1_hold_7_3
   spare_8_3_nor2    nor2   a1_enable_8         232.200   129.060   _07146_,a1_hold_8_3
   spare_8_3_oai22   oai22  a1_enable_9         233.442   129.060   _07149_,a1_hold_8_3,_07149_,a1_hold_8_3
   spare_8_3_aoi22   aoi22  a1_enable_10        232.902   129.060   _07152_,_07152_,a1_hold_8_3,a1_hold_8_3
   spare_12_3_flop   flop   a1_freeze           342.684   129.060   CLK=clknet_leaf_38_mclk,D=a1_freeze_d,SE=net9034,SI=net14787

FREEZE joins a mesh scan chain before ``u_half_west.out_valid`` on clock leaf ``clknet_leaf_38_mclk``, which the script traces to ``mclk`` through clock buffers alone.

In the first layout (b40ad10) the reset-qualified CTRL term sat on column 11's OAI22 and the read-back NAND on column 8's NAND2. The CTRL-write path to FREEZE then ran from column 11 to 12, back to 11 and on to 12, and flat timing on the router's parasitics read -4.7 ps into FREEZE's D; the read-back's CTRL input ran 108 um west and reached 380 ps of slew against the 320 ps limit. Column 12's free NAND2 now makes the CTRL term, taking the reset from the nearest reset net (``net11355``), and column 11's freed OAI22 makes the read-back NAND beside its inputs, so one wire of 56 um carries the read-back west. The same path then reads +241.3 ps on sign-off's parasitics, and flat timing passes (below).

Routing
-------

Only the touched nets are routed, on M2 to M5, in a scratch session on the patched layout (``flow/kythira_sf_w6_a1/route.py``); the final DEF is A0's with the touched nets' pins and wiring spliced in (``splice.py``).
Every untouched net is held as special wiring, so the router cannot move it.
A net that gains pins keeps its A0 wire, held on a scratch net of its own, and gets a branch to its nearest old pin.
The router reads special wiring as fixed shapes and checks end-of-line keep-out and corner spacing only at the ends of its own wires, which is how the first layout came to 14 spacing faults in sign-off's routing and DRC checks.
Three changes close that:

* Keep-outs at held line ends. Each end of a held wire on M2 to M5 near a new wire's guide gets an obstruction over its keep-out zone less the minimum spacing, which the router keeps from an obstruction: 13 nm ahead on M2 and M3, and 48 nm each way with 1 nm to the side on M4 and M5 (168,034 obstructions, 1,448 left out beside the pins of routed nets).
* Hints (``route_hints.txt``) for the two pin-access corners that the router cannot see at all, both found by sign-off's routing check: ``_07072_`` no longer joins at ``_13834_/Y``, and ``net3106`` stays a regular net with fixed wiring, against which the router keeps every rule while ``net10349`` reaches ``_14490_/C1`` beside it.
* A held net is routed again only where a violation names no gaining net, and never one whose A0 wiring reaches V5 or above; the script stops instead.

Other ways were tried first. Handing every held net near the patch to the router as fixed regular wiring stopped the router on pins without an access point (DRT-1231, 400 nets in a window of the spine). A non-default rule of double spacing on the new nets left over 400 violations at their pins after three rounds. Keep-outs the full size of the zones, without the spacing taken off, closed the track beside every held line end and left shorts against the keep-outs along the spare row.

The router now ends each attempt after 12 rounds at a fixed 8 threads. Its first attempt ends at 12 violations, all at old pins; the second, joining four gaining nets at other old pins (``_07122_``, ``_07625_``, ``net6996``, ``net7702``) and routing ``_07907_`` again on M2 to M4, ends with none but two between one new wire and the keep-outs alone, which are not in the layout. About 1.5 mm of wire is added (M2 954 um, M3 316 um, M4 265 um, M5 2 um), over 79 changed nets.
Sign-off's routing check finds no fault and its frozen check holds V5 to Pad, the clock tree but for FREEZE's flop, and every cell.
The masks that change are therefore M1 to M5 and V1 to V4: the new wires lie on M2 to M5, and their pin-access vias reach M1. The grid's M8, M9, V7 and V8, and M6, M7, V5 and V6, are A0's.

New paths
---------

Worst slack into each changed endpoint, on sign-off's parasitics (``flow/kythira_sf_w6_a1/paths.tcl``), setup at SS and hold at FF, the worse of the two modes:

=========================================  ===========  ===========  =========  =========
Endpoint                                   A0 setup     A1 setup     A0 hold    A1 hold
=========================================  ===========  ===========  =========  =========
counter 0 to 10 enables (worst)            208.2 ps     44.0 ps      59.8 ps    74.0 ps
counter 4 enable                           239.0 ps     44.0 ps      81.1 ps    145.7 ps
counter 7 enable                           339.6 ps     103.0 ps     84.1 ps    138.5 ps
snapshot[1] (read-back)                    166.3 ps     90.0 ps      71.6 ps    79.5 ps
ahb_hrdata[24] (CONFIG[24])                610.2 ps     610.1 ps     42.3 ps    42.3 ps
FREEZE flop D (CTRL write to FREEZE)       (none)       241.3 ps     (none)     66.8 ps
=========================================  ===========  ===========  =========  =========

Every new path meets the top's repair aim of 40 ps at SS and holds at FF (``make paths-a1``). The first layout read +50.9 ps on the counter 4 enable and +67.3 ps into FREEZE; the new wires' detours round the keep-outs cost the enable 6.9 ps, and the two moved gates gave FREEZE 174 ps.
The whole top reads +44.0 ps setup at SS and +14.5 ps hold at FF in the flow's timing (``slack-final-a1``), with no slew, capacitance or fanout fault.
Flat timing with the six-way partitions (``flat-timing-a1``) reads +44.0 ps setup at SS (the counter 4 enable), +14.5 ps hold at FF and +28.3 ps hold at SS, with no electrical fault. It read +3.2 ps on the router's parasitics of the top, which were extracted without the kit's resistances (below). On the first layout it read -4.7 ps into FREEZE's D and one slew of 380 ps.

Earlier placements of the patch failed timing: the first, which placed every gate by wire length alone, read -98.6 ps with slews to 494 ps on the hold term; later ones met setup but left slews over 320 ps on AOI22 and OAI22 outputs that drove 80 um wires. The chosen groups above came from those runs.

Flat timing on sign-off's parasitics
------------------------------------

Flat timing read +3.2 ps on the counter 4 enable, where the top alone read +44.0 ps on sign-off's parasitics (``make paths-a1``), although the released levels agree with sign-off within 0.2 ps (run record Extraction correlation at the top).
Both reports give the same path: from ``u_mesh_reset.held`` through the reset bypass, five spine buffers and an AND3 to the counter's idle term ``_13896_`` (AND5x1), then on a new wire of about 50 um to ``spare_11_3_nor2`` in column 11 and back to ``u_counters.g_counter[4].u_gate.u_icg/ENA``.
Timed alone on the parasitics that flat timing read, the top gives +3.2 ps as well, so the partitions' netlists play no part and the whole 40.8 ps lies in the top's parasitics.

``flat-timing-a1`` read ``6_final.spef``, which ``flow/kythira_sf_w6_a1/final.tcl`` extracts with the router's own engine from the spliced final DEF.
That is the final layout, and held nets are ordinary routed nets there, so nothing of the scratch routing session is left in it.
The session, however, never reads the kit's RC settings, which every other level's final stage reads with its constraints.
The router then guesses the layer and via resistances from their sizes (``6_final.log``), and every wire comes out about 30% too resistive: the untouched clock net ``clknet_leaf_27_mclk`` has 1,384 ohm in A1's file against 1,064 ohm in A0's.
Re-extracted in a scratch session with the RC settings, the same layout reads +12.7 ps, so 9.5 ps of the gap is that.
The remaining 31.3 ps is the router's extraction itself, which puts 12 to 17% more capacitance on the new M2 wires than sign-off's does, as on the short nets of the correlation run.
The weak AND5x1 drives the long new wire, so its slew, the NOR2's delay and the clock gate's setup time all follow that capacitance.

Stage by stage, func mode at SS, in ps (router's file as read, the same with the RC settings, sign-off's file):

===========================================  ========  ============  ========
Stage                                        Router    Router, RC    Sign-off
===========================================  ========  ============  ========
launch clock at ``u_mesh_reset.held``        395.8     388.3         395.2
flop to ``_13895_`` (A0 cells and wires)     417.3     415.3         407.8
``_13896_`` AND5x1                           143.9     145.8         137.1
new wire ``_07134_``                         23.3      19.4          18.5
``spare_11_3_nor2`` NOR2x2                   88.9      89.2          79.9
new wire ``a1_enable_4``                     23.4      20.0          18.3
capture clock at the clock gate              318.3     312.2         319.5
setup time                                   76.6      75.4          72.6
slack                                        +3.2      +12.7         +44.0
===========================================  ========  ============  ========

=======================  =============  ===============  =============
Net                      Router         Router, RC       Sign-off
=======================  =============  ===============  =============
``_07134_``              12.21 fF       12.21 fF         10.88 fF
                         3,014 ohm      2,548 ohm        2,577 ohm
``a1_enable_4``          15.08 fF       15.08 fF         12.84 fF
                         3,510 ohm      2,865 ohm        2,908 ohm
=======================  =============  ===============  =============

Between the router's file and sign-off's, about 9.5 ps of the gap lies on the A0 cells and wires ahead of the idle term, 29.7 ps on the idle term, the new wires, the NOR2 and the setup time, and 1.8 ps in the clocks, whose launch and capture latencies move together. The start point is the same in every case.

``flat-timing-a1`` now reads the top's ``6_final.rcx.spef``, made from the spliced final DEF by ``flow/lib/extract.tcl`` as every level's timing reads it, and still fails on negative slack. It also fails when that file is missing or older than the layout, rather than extract it, since its rule reaches back to the routing.
The partitions keep their own routed files, which were extracted with the RC settings as at every released level.

=================================  ==========  ==========
``flat-timing-a1``                 Before      After
=================================  ==========  ==========
func setup at SS                   +3.2        +44.0
func hold at SS                    +28.3       +28.3
func setup at FF                   +326.4      +326.4
func hold at FF                    +14.2       +14.5
shift hold at FF                   +14.2       +14.5
=================================  ==========  ==========

::

   before: worst setup: 3.2 ps from u_mesh_reset.held$_DFF_PN0_/QN to u_counters.g_counter[4].u_gate.u_icg/ENA
   after:  worst setup: 44.0 ps from u_mesh_reset.held$_DFF_PN0_/QN to u_counters.g_counter[4].u_gate.u_icg/ENA
   after:  worst hold: 14.5 ps from u_half_west.g_queue[3].u_queue.g_slot[1].stored[76]$_DFF_P_/QN to u_half_west.g_queue[3].u_queue.g_slot[3].stored[76]$_DFF_P_/SI

A1's views, resolved SDC and hand-off SPEF come from ``6_final.spef``, so ``final.tcl`` now reads the RC settings before its extraction.
That rebuilt A1's final database, netlist and views; the DEF comes from the splice and did not change.
On the rebuilt views ``model-check-a1`` passed, and ``slack-final-a1`` read +44.0 ps setup at SS and +14.5 ps hold at FF as before.
Sign-off extracts its own parasitics, so A1's sign-off figures do not depend on this file.

Sign-off
--------

A1's first whole run (``signoff run signoff/kythira_sf_w6_a1.toml``), on the first layout (b40ad10)::

   SIGNOFF FAIL kythira_sf_w6_a1 (not signed off): 27 passed; failed: frozen, routing, drc, goals, record

It failed on one V5 via of a held net routed again, the 14 spacing faults above, a goal that reused a sign-off figure's name and a frozen exception's flop name, since corrected.

The record run on the present layout (``signoff run signoff/kythira_sf_w6_a1.toml --record``, in the project's checkout, 20 minutes)::

   PASS  frozen       18 of 18 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       5 of 5 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kythira_sf_w6_a1: 31 passed; not applicable: antenna, rebuilt, record

Sign-off's figures: setup +43.4 ps at SS, hold +14.5 ps at FF, 24,254 timed endpoints, the bench at 1.00 lookups and 1.00 notices a cycle and 8 cycles of latency.
Equivalence against the resynthesized A1 RTL, the RTL check against the A1 RTL, bench (16 of 16), coverage, mutants and the five planted faults passed.

Our own checks on the same layout: ``flat-timing-a1`` (+3.2 ps setup at SS, +14.2 ps hold at FF, on the router's parasitics of the top), ``scan-w6-a1`` (104 chains, one of 754 flops), ``xreset-a1`` (8 of 8 runs), ``vt-a1`` (SLVT 10.0% of 25,610 cells), ``ir-sum-a1`` (VDD 0.304% + 1.184% = 1.488%, VSS 1.473%), ``banned-a1``, ``spares-a1``, ``check-floorplan-a1``, ``macros-a1``, ``reset-nets-a1``, ``model-check-a1`` (on views rebuilt from this layout; on the first layout's views it failed by up to 14.6 ps), ``lef-a1`` (A0's LEF line for line, pins in name order), ``slack-final-a1`` and ``equiv-kythira_sf_w6_a1`` passed.
``check-route-a1`` reads the router's report and passes when the only violations left lie between one new wire and the keep-outs; it failed on the first attempt's report, which named old pins.

The close-up ``runs/a1_patch.png`` (``make closeup-a1``) draws only the nets that the patch made or rewired and the cells on them, over the spine from column 7 to column 12.
A wire piece that A0's layout holds on the same net is drawn grey as A0's, and every other piece orange as new.
Each used group is framed and drawn again below the spine, enlarged five times, with its used spares coloured and named by kind, and a legend gives the colours.
