Metal revision A1 of the six-way top
====================================

Revision A1 adds the counter freeze (CTRL[1] FREEZE, CONFIG[27:24] REVISION) to release 3.0's routed six-way top from its spare cells (``doc/plan.rst``, section Metal revision A1).
The flow stages are in ``flow/a1.mk`` and ``flow/kythira_sf_w6_a1``.
The figures below come from the layout built from the files of commit b40ad10 (the patch script of a6e6e42 writes the same patched DEF byte for byte) and from A1's first whole sign-off run on that layout.
A1 is not signed off: its routing leaves spacing faults against held wires and changes one V5 via (below), and no ``--record`` run exists yet.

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

   spare             kind   function            x_um     y_um     inputs                                                 
   spare_12_3_buf    buf    a1_freeze_far       340.092  129.060  a1_freeze                                              
   spare_11_3_nand2  nand2  a1_hold_n           313.200  129.060  a1_freeze,net307                                       
   spare_8_3_buf     buf    a1_hold_west        231.390  129.060  a1_hold_n                                              
   spare_11_3_aoi22  aoi22  a1_ctrl_n           314.442  128.790  net6996,_13349_,net6996,_13349_                        
   spare_12_3_inv    inv    a1_ctrl             339.876  129.060  a1_ctrl_n                                              
   spare_8_3_nand2   nand2  a1_readback_n       231.660  129.060  a1_ctrl,a1_freeze_far                                  
   spare_9_3_nand2   nand2  a1_snapshot_d       258.984  129.330  _07857_,a1_readback_n                                  
   spare_10_3_nand2  nand2  a1_write_n          285.984  129.060  _07072_,net7702                                        
   spare_9_3_buf     buf    a1_wdata1           258.660  129.060  _07625_                                                
   spare_11_3_oai22  oai22  a1_ctrl_or_reset_n  314.982  128.790  a1_ctrl,a1_ctrl,net12570,net12570                      
   spare_12_3_nor2   nor2   a1_load             340.902  129.060  a1_write_n,a1_ctrl_or_reset_n                          
   spare_12_3_oai22  oai22  a1_keep             342.144  129.060  net11553,a1_load,net11553,a1_load                      
   spare_12_3_aoi22  aoi22  a1_freeze_d         341.604  129.060  a1_load,a1_wdata1,a1_keep,a1_freeze                    
   spare_10_3_buf    buf    a1_access           285.714  129.060  _07561_                                                
   spare_7_3_aoi22   aoi22  a1_config_n         205.686  129.060  net17,net21,net17,net21                                
   spare_7_3_nand2   nand2  a1_config_select    204.444  129.060  a1_access,a1_config_n                                  
   spare_7_3_inv     inv    a1_hold_7_3         203.958  129.060  a1_hold_west                                           
   spare_8_3_inv     inv    a1_hold_8_3         231.174  129.060  a1_hold_west                                           
   spare_9_3_inv     inv    a1_hold_9_3         258.444  129.060  a1_hold_n                                              
   spare_10_3_inv    inv    a1_hold_10_3        285.498  129.060  a1_hold_n                                              
   spare_11_3_inv    inv    a1_hold_11_3        312.714  129.060  a1_hold_n                                              
   spare_9_3_oai22   oai22  a1_enable_0         260.604  129.330  _07122_,a1_hold_9_3,_07122_,a1_hold_9_3                
   spare_10_3_nor2   nor2   a1_enable_1         286.524  129.060  _07125_,a1_hold_10_3                                   
   spare_10_3_aoi22  aoi22  a1_enable_2         287.226  129.060  _07128_,_07128_,a1_hold_10_3,a1_hold_10_3              
   spare_10_3_oai22  oai22  a1_enable_3         287.766  128.790  _07131_,a1_hold_10_3,_07131_,a1_hold_10_3              
   spare_11_3_nor2   nor2   a1_enable_4         313.740  129.330  _07134_,a1_hold_11_3                                   
   spare_9_3_nor2    nor2   a1_enable_5         259.362  128.790  _07137_,a1_hold_9_3                                    
   spare_9_3_aoi22   aoi22  a1_enable_6         260.064  129.330  _07140_,_07140_,a1_hold_9_3,a1_hold_9_3                
   spare_7_3_oai22   oai22  a1_enable_7         206.226  129.060  _07143_,a1_hold_7_3,_07143_,a1_hold_7_3                
   spare_8_3_nor2    nor2   a1_enable_8         232.200  129.060  _07146_,a1_hold_8_3                                    
   spare_8_3_oai22   oai22  a1_enable_9         233.442  129.060  _07149_,a1_hold_8_3,_07149_,a1_hold_8_3                
   spare_8_3_aoi22   aoi22  a1_enable_10        232.902  129.060  _07152_,_07152_,a1_hold_8_3,a1_hold_8_3                
   spare_12_3_flop   flop   a1_freeze           342.684  129.060  CLK=clknet_leaf_38_mclk,D=a1_freeze_d,SE=net9034,SI=net

FREEZE joins a mesh scan chain before ``u_half_west.out_valid`` on clock leaf ``clknet_leaf_38_mclk``, which the script traces to ``mclk`` through clock buffers alone.

Routing
-------

Every untouched net is held as special wiring in a scratch session, and only the touched nets are routed, on M2 to M5.
A net that gains pins keeps its A0 wire and gets a branch to its nearest old pin; at four nets that pin could not be reached without a short, and the next nearest was taken.
Five held nets that blocked a new wire were routed again (``_00922_``, ``_07907_``, ``_13095_``, ``net3601``, ``net9485``).
The router ended with 0 violations and about 1.8 mm of new wire (M2 954 um, M3 383 um, M4 496 um, M5 6 um).

What sign-off found on that routing:

* ``frozen``: V5 and M6 change at one via, ``net9485`` (VIA56 at 260.364 125.584 um), a held net routed again. Every other listed layer (V6 to Pad) held.
* ``routing`` and ``drc``: 14 spacing faults between new wires and held A0 wires (corner spacing on M2 and M3, end-of-line keep-out on M3 and M4, M4 spacing). The router reads held nets as special wiring and does not apply these rules against them.

Both stay in ``signoff/pending``.
The routing did not repeat on a clean clone: from byte-identical inputs at the same 4 threads, its first attempt was still at ten violations after ten minutes, where this layout's first attempt ended at eight in about a minute and a half. CI therefore stops at the patch. The likely fixes, not yet tried: release only held nets that lie on M1 to M5, and give the held wiring the router's end-of-line and corner rules by keeping it as the nets' own fixed wiring rather than special wiring.

New paths
---------

Worst slack into each changed endpoint, on sign-off's parasitics (``flow/kythira_sf_w6_a1/paths.tcl``), setup at SS and hold at FF, the worse of the two modes:

=========================================  ===========  ===========  =========  =========
Endpoint                                   A0 setup     A1 setup     A0 hold    A1 hold
=========================================  ===========  ===========  =========  =========
counter 0 to 10 enables (worst)            208.2 ps     50.9 ps      59.8 ps    73.3 ps
counter 4 enable                           239.0 ps     50.9 ps      81.1 ps    141.9 ps
counter 7 enable                           339.6 ps     121.6 ps     84.1 ps    133.3 ps
snapshot[1] (read-back)                    166.3 ps     94.9 ps      71.6 ps    79.1 ps
ahb_hrdata[24] (CONFIG[24])                610.2 ps     608.0 ps     42.3 ps    42.3 ps
FREEZE flop D (CTRL write to FREEZE)       (none)       67.3 ps      (none)     68.2 ps
=========================================  ===========  ===========  =========  =========

Every new path meets the top's repair aim of 40 ps at SS and holds at FF.
The whole top reads +50.9 ps setup at SS and +14.5 ps hold at FF in the flow's timing, as in sign-off's run (+50.3 ps, +14.5 ps), with no slew, capacitance or fanout fault.

Earlier placements of the patch failed timing: the first, which placed every gate by wire length alone, read -98.6 ps with slews to 494 ps on the hold term; later ones met setup but left slews over 320 ps on AOI22 and OAI22 outputs that drove 80 um wires. The chosen groups above came from those runs.

Sign-off
--------

A1's first whole run (``signoff run signoff/kythira_sf_w6_a1.toml``) on that layout::

   SIGNOFF FAIL kythira_sf_w6_a1 (not signed off): 27 passed; failed: frozen, routing, drc, goals, record

Passed among others: equivalence against the resynthesized A1 RTL, the RTL check against the A1 RTL, bench (16 of 16), coverage, mutants, the five planted faults, slack (48 of 48), electrical, placement, grid and crossings.
The goals failure was a goal that reused a sign-off figure's name, since removed; the frozen clock-tree item failed only on the exception's flop name, since corrected.
The own checks run on A1: ``spares-a1``, ``check-floorplan-a1``, ``scan-w6-a1`` (104 chains, one 754 flops long, one longer than A0's), ``slack-final-a1`` and ``equiv-kythira_sf_w6_a1`` (equivalent, 20 s) passed.
Not run for A1 yet: flat timing, the four-state reset run, SLVT, IR sum, banned cells, macro placement, reset nets, the timing model and the hand-off views.
