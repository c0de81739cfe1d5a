Kythira-SF integration notes
============================

Kythira-SF is placed on the chip as one hard block, ``kythira_sf``, at every home slice.
It contains the eight ``sf_bank`` partitions and the spine between them, and the chip sees only its abstract, timing views, netlist, parasitics, constraints and GDS.
We hand over the ECO layout on the updated kit, and ``make handoff-eco`` gathers its GDS, LEF, slow, typical and fast Liberty views, routed netlist, SPEF and SDC under ``build/handoff/kythira_sf_eco``.

Release 4.1 is commit 452ea92.
Its whole sign-off run, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone, gave SIGNOFF PASS for the frozen pair, and the ECO pair passed in second runs in the same clone after the first partition run was ended by the machine running out of memory (``runs/entry_read.rst``).
The README carries the verdict of each configuration.

Layout figures below are read from the ECO layout and views of 452ea92 (``kythira_sf.lef``, ``final.def``, ``kythira_sf_{slow,typical,fast}.lib`` and ``7_eco.v``), and we call them the ECO views.
Figures of our own checks come from a build of the same commit outside the release clone, whose DEF files and views match those of the release run byte for byte.
Every level was laid out again for release 4.1, and the top places its pins from the table of release 1.1's abstract, so the abstract and the pins are those of release 1.1, unchanged since release 1.0 (``make abstract-released``).

Outline and placement
---------------------

The abstract is a block macro of 624.996 x 342.36 um (213,974 um2) with its origin at the south-west corner.
The ECO kept the frozen outline, pins and partition placement, so the frozen and ECO abstracts of 452ea92 are identical byte for byte, and the ECO top's frozen check passed in the release 4.1 run.
The abstract declares no symmetry, and we expect the block placed unrotated, with the west edge toward the mesh router and the east edge toward the home agent, because the link budgets assume those neighbours.

The partitions stand in two rows of four, the south row at y = 2.16 um and the north row mirrored at y = 187.38 um, with the 32.4 um spine of the top's logic between them.
The link pins sit at the ends of the spine, and their port flops are fenced into the first 10.8 um of the core at each end.

Pins
----

Every pin shape lies on the outline.
The west and east pins are 0.084 x 0.024 um on M4 at a pitch of 0.096 um (two tracks).
The north and south pins are 0.032 x 0.069 um on M7, at least 0.128 um apart.
On the west edge the request link lies below the notice link, each in bit order.

=====  =====  ==================================================  ==================
Edge   Layer  Ports                                               Span (um)
=====  =====  ==================================================  ==================
west   M4     ``req_valid``, ``req_flit[95:0]``, ``req_credit``   y 167.66 to 176.98
west   M4     ``evn_valid``, ``evn_flit[63:0]``, ``evn_credit``   y 177.07 to 183.31
east   M4     ``rsp_credit``, ``rsp_valid``, ``rsp_flit[127:0]``  y 163.63 to 176.02
north  M7     the 86 AHB-Lite ports (``ahb_*``)                   x 308.03 to 318.91
south  M7     clocks, resets, ``scan_en`` and ``scan_mode``       x 293.18 to 312.03
south  M7     ``scan_in`` and ``scan_out`` [103:96]               x 293.31 to 333.12
south  M7     chains of banks 0 and 4 ([11:0] and [59:48])        x 23.49 to 136.26
south  M7     chains of banks 1 and 5                             x 179.01 to 291.78
south  M7     chains of banks 2 and 6                             x 334.53 to 447.30
south  M7     chains of banks 3 and 7                             x 490.05 to 602.82
=====  =====  ==================================================  ==================

The block has 594 signal pins besides the two supply pins.
They stand on the kit's tracks with the origin at (0, 0), so the chip must place the origin where the M4 pins stay on its M4 tracks and the M7 pins on its M7 tracks.

Keep-outs and routing over the block
------------------------------------

The block routes signals on M2 to M7 and its clocks on M4 to M7.
Each partition blocks M1 to M6, M7 runs north to south over the partitions, and M8 and M9 carry the grid.
The abstract therefore obstructs every metal from M1 to M9 over the whole outline.
The chip can route across the block only on Pad, the kit's layer above M9, which the abstract leaves open.
Chip wires reach the west and east pins on M4 and the north and south pins on M7 from outside the outline, so the chip must keep those layers free of its own blockages in front of the pin spans.

The block needs no placement halo from the chip.
Its partitions and cells stand at least 2.16 um (8 rows) inside the outline, more than the 1.0 um keep-out that our floorplan check holds around each partition inside the block.
The keep-outs inside the block (a halo of 1.08 um of rows about each partition, and a strip 0.2 um deep free of M6 in front of each partition's pin edge) ask nothing of the chip.

Supply
------

The supply pins are M9 straps, 1.6 um wide at a pitch of 21.6 um a net, running the height of the block from y = 2.151 to 340.209 um, with VDD and VSS alternating 10.8 um apart.

===  =======  ===============================  ===========================
Net  M9 pins  Centres (um)                     M8 straps inside (not pins)
===  =======  ===============================  ===========================
VDD  28       x = 18.96 + 21.6 k, k = 0 to 27  15, at y = 16.96 + 21.6 k
VSS  29       x = 8.16 + 21.6 k, k = 0 to 28   16, at y = 6.16 + 21.6 k
===  =======  ===============================  ===========================

The M8 straps are also 1.6 um wide at 21.6 um a net, and join the M9 straps through via arrays inside the block.
The chip connects at the M9 pin shapes, either with M9 straps of its own laid exactly over them at the same width and centres, or through V9 from Pad.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% a rail, and the drops of the partition and the top add.
The plan shares it as 1% to the partition and 2% to the top (section Power grid and IR drop).
Sign-off computes each level's drop with ideal supplies at that level's own pins, the M9 straps for the top, so the chip's drop down to the M9 pins comes on top of these figures.

===============  ============  ============  ============
Layout and rail  Partition     Top           Together
===============  ============  ============  ============
frozen, VDD      0.390%        1.979%        2.369%
frozen, VSS      0.407%        1.947%        2.354%
ECO, VDD         0.390%        1.982%        2.372%
ECO, VSS         0.407%        1.950%        2.357%
===============  ============  ============  ============

The figures are those of the release 4.1 run's sign-off of each level, the ECO pair's from their second runs, added as ``make ir-sum`` and ``make ir-sum-eco`` add them.
The top's drop of 1.98% leaves little of its 2% share.
In the same runs the ECO block drew 646.1 mW with the workload's activity, each partition counted at 80.06 mW, and the frozen block 645.1 mW.
The analysis takes 2.0 mW for each ``fakeram_256x64`` and 1.0 mW for each ``fakeram7_256x32``.

Clocks
------

==========  ========  ====================  =====  ====  ==========================================
Clock       Port      Period                Setup  Hold  Insertion delay, SS / TT / FF (ns)
==========  ========  ====================  =====  ====  ==========================================
mesh        ``mclk``  0.8695 ns (1.15 GHz)  26 ps  8 ps  0.39 to 0.51 / 0.30 to 0.40 / 0.25 to 0.34
fabric      ``fclk``  2.5 ns (400 MHz)      75 ps  8 ps  0.08 to 0.12 / 0.07 to 0.10 / 0.06 to 0.09
scan shift  both      10 ns (100 MHz)       75 ps  8 ps
==========  ========  ====================  =====  ====  ==========================================

Setup and hold are the clock uncertainties of the constraints, which also derate cells and wires by 5%.
The insertion delays are the block's own clock trees from the pin to the registers, as the ECO views of 452ea92 state them, and the chip's clock tree must balance them.
Each range runs from the lowest value of the view's ``min_clock_tree_path`` arcs to the highest of its ``max_clock_tree_path`` arcs, over both edges and every input slew that the view tabulates.
In the release 4.1 run the top's clock skew was 22.6 ps on the ECO layout and 20.3 ps on the frozen one.

``fclk`` is asynchronous to ``mclk``, and the chip must time no path between them.
Inside the block every crossing is either a level through a two-flop synchronizer or a bus that the register handshake holds stable while its request or acknowledge crosses (plan, section Clocks and modes).
The constraints bound the data path of each crossing at one mesh period (869.5 ps) in both directions, with no hold check, and bound ``mrst_n`` into the fabric side at one fabric period.
No port pair crosses, because the link ports are on ``mclk`` and the AHB-Lite ports on ``fclk``.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain.
Registers reset synchronously, so the clock of a domain must run while its reset is low.
Edge 1 is the first rising edge at which the domain's synchronizer samples its reset high.

==========  ======================  ============================================================================================================
Reset       Minimum low time        Alone, it clears
==========  ======================  ============================================================================================================
``mrst_n``  4 mclk cycles (3.5 ns)  every mesh queue, pipeline, counter and credit count, INJECT, ENTRY_CMD, ENTRY_LO, ENTRY_HI and ENTRY_STATUS
``frst_n``  4 fclk cycles (10 ns)   the AHB-Lite slave, SCRATCH and the fabric side of the handshake
==========  ======================  ============================================================================================================

After a mesh reset the banks sweep all 256 sets before they take traffic.
Flits and notices in flight are lost, and ``rsp_valid``, ``req_credit`` and ``evn_credit`` are low from the first mclk edge after ``mrst_n`` falls.
STATUS[0] reads 0 and mesh registers answer ERROR from at most 3 fclk cycles after the fall until the fabric side has seen the sweep end.
A mesh register access still waiting at the third fclk edge after the fall ends with ERROR.

A fabric reset leaves mesh traffic and mesh registers untouched.
While it lasts, ``ahb_hreadyout`` is high with OKAY and address phases are ignored.
A mesh register write in progress when ``frst_n`` falls may or may not take effect, and a read in progress is abandoned.
With both resets together each domain behaves as it does alone.

Each reset pin reaches its synchronizers over about 157 um of wire inside the block, from the south edge to the spine, with no buffer of the block on the way.
The first buffers of both stand in the spine's bottom row, ``rebuffer42`` (``frst_n``) at x = 311.69 um, y = 156.33 um and ``rebuffer43`` (``mrst_n``) at x = 310.07 um, y = 156.06 um.
In the ECO layout, which ships, neither reset runs beside ``fclk``, which goes north on M7 at x = 312.34 um, east of the M7 VDD strap (x = 311.69 to 312.23 um).
``frst_n`` runs on M5 under that strap at x = 311.92 um, and ``mrst_n`` on M7 at x = 310.22 um.
In sign-off's extraction of the ECO top in the release 4.1 run, each reset carries at most 0.11 fF of coupling in all, and the largest coupling to a net that switches in functional mode is 0.06 fF, from ``frst_n`` to ``fclk``.
The router's repair in the ECO of 452ea92 still estimates, from the length of the unbuffered run alone, that switching neighbours could move them by up to 0.68 of the supply ahead of the synchronizers' clear pins (run record Reset inputs and crosstalk at the top).
The request therefore stands: the chip must drive ``mrst_n`` and ``frst_n`` from a buffer placed beside their pins, of BUFx4 strength or more, and keep them steady while the block runs.

==============================  =====================================================================
Port                            First use after the release of its reset
==============================  =====================================================================
``rsp_credit``                  counted when high at mclk edge 3 or later, independently of the sweep
``req_credit``, ``evn_credit``  16 of each, one a cycle, the first no later than mclk edge 272
``req_valid``, ``evn_valid``    from the cycle after the first credit of the link
AHB-Lite address phase          taken when sampled at fclk edge 3 or later
mesh registers                  once STATUS[0] reads 1, after the sweep
==============================  =====================================================================

These rules are those of the interface note, section Clocks, resets and test.

Links and credits
-----------------

==============  =================================================  ===============================================================================================
Link            Credits                                            Returned
==============  =================================================  ===============================================================================================
request, west   16, sent to the router after the sweep             one for each flit that leaves the east edge
notice, west    16, sent to the router after the sweep             one for each notice issued in its bank, four cycles later, or one a cycle when several are owed
response, east  granted by the home agent, at most 31 outstanding  used one a flit
==============  =================================================  ===============================================================================================

Every flit sent with a credit is accepted, and there is no back-pressure on ``req_valid`` or ``evn_valid``.
Without contention a request on the west pins in cycle c gives its response on the east pins in cycle c + 8 exactly (interface note, section Latency).
The router's credit turnaround is not ours to measure.
We assumed at most 4 cycles, and 16 request credits sustain one lookup a clock with a turnaround of up to 4 while notices run at one a clock, and up to 6 without them (plan, section Request credits).
The notice loop takes at most 11 cycles under the same assumption.

The slice cannot tell a stale message from a current one, so the mesh and the modules must keep two rules (interface note, section Order):

* A module sends a request for a line only after its earlier notice for that line was accepted on the notice link.
* A module sends no notice for a line while its own request for that line has no response.

Responses of one bank leave in issue order, and a back-invalidation always travels in the flit of the lookup that chose its victim.

Scan
----

The block has full scan, and every chain stays in one clock domain (plan, section Scan).
``scan_out[n]`` ends the chain that ``scan_in[n]`` starts.

================================================  =====  ========  ========
Chains (bits of ``scan_in``)                      Clock  Flops     Output
================================================  =====  ========  ========
[12b] and [12b+6] of bank b                       mclk   661 each  inverted
[12b+5:12b+1] and [12b+11:12b+7] of bank b        mclk   662 each  true
[96]                                              mclk   752       true
[102:97]                                          mclk   753 each  inverted
[103]                                             fclk   102       true
================================================  =====  ========  ========

The lengths and output polarity are those that the scan shift check traced in ``build/scan/kythira_sf/`` (``chains.txt`` and ``shift.log``) on the netlists of 452ea92.
Our scan shift checks of that commit (``make scan-kythira_sf`` and ``make scan-eco-kythira_sf``) shifted all 104 chains of both the frozen and the ECO netlists, the longest of 753 flops, in 817 mclk and 166 fclk cycles, and found the same chains in both.

The test ports are used as follows:

* ``scan_mode`` is held high for the whole test. It opens every clock gate and bypasses the reset synchronizers, so ``mrst_n`` and ``frst_n`` act straight from their pins.
* ``scan_en`` is high while the chains shift, and each domain takes it against its own clock. The SRAM chip enables are held off while it is high, so shifting never writes the arrays.
* Capture cycles may write the SRAMs, so a mesh reset must follow any scan test.
* Both are held low in functional operation, and sign-off times the functional mode with both at 0.

Timing views and port budgets
-----------------------------

======================  ======  =============  ===================  ===================
View                    Corner  Conditions     mclk minimum period  fclk minimum period
======================  ======  =============  ===================  ===================
``kythira_sf_slow``     SS      0.63 V, 100 C  821.1 ps             772.2 ps
``kythira_sf_typical``  TT      0.70 V, 25 C   593.4 ps             535.0 ps
``kythira_sf_fast``     FF      0.77 V, 0 C    484.3 ps             404.8 ps
======================  ======  =============  ===================  ===================

Each view was written in a session of its own from the routed ECO database and its SPEF, on the updated kit, with the partitions' ECO views inside.
With several corners loaded, every view would take the slow corner's clock-to-output and hide hold misses at the chip.
The minimum periods are the ``minimum_period`` arcs of each view's clock pins, here and for the parts below, read from the views of 452ea92.
The SRAMs have a typical timing view only, derated by 10% (twice the cells' 5%), so the slow and fast figures are estimates.
The kit has one set of extraction rules, which the ECO sign-off uses at every corner.
The top's ECO sign-off in the release 4.1 run read setup slack +0.056 ns and hold slack +0.013 ns, with the partitions timed by their own views, and our flat timing of the ECO pair of 452ea92 (``make flat-timing-eco``) read +16.6 ps and +13.7 ps.

These views are written in the flow's own mode, with functional clocks and no driving cell, and the top is timed over the partitions' views of the same kind.
They carry hold arcs and no setup arcs for ``mrst_n``, ``frst_n``, ``scan_en`` and ``scan_mode``, because the flow's constraints leave the setup of these ports to the shift mode.
For the chip we therefore also hand over one model of each sign-off mode and corner, ``kythira_sf_func_{slow,typical,fast}`` and ``kythira_sf_shift_{slow,typical,fast}``, written with ``SIGNOFF_MODE`` set, which carry the resets' recovery arcs.
The chip should time its functional mode with the ``func`` models and its shift mode with the ``shift`` models.
``make model-check`` times the routed ECO top flat, with every partition copy as its own netlist and parasitics, and as its model, with the same constraints in each mode at SS and FF, and compares the times at every port.
On the layouts of 452ea92, model and flat timing agree within 8.4 ps for every port group (west links, east link, AHB-Lite, resets and scan), against a limit of 10 ps; the model shows each port as a lumped pin capacitance, which accounts for most of that.
The model sessions leave out exceptions given with ``-through`` or ``-to``, among them the maximum delay from ``mrst_n`` into ``fclk``, so paths under them are modelled tighter than they are.

The block was closed against these budgets, counted from the mean arrival of the clock at its registers.

=======================================================  =====  ============  ============
Ports                                                    Clock  Input delay   Output delay
=======================================================  =====  ============  ============
``req_*``, ``evn_*`` (west)                              mclk   350 ps        350 ps
``rsp_*`` (east)                                         mclk   390 ps        390 ps
``ahb_*`` (north)                                        fclk   1.25 ns       1.25 ns
``mrst_n``, ``scan_en``, ``scan_mode``, chains 0 to 102  mclk   25% (217 ps)  25% (217 ps)
``frst_n``, chain 103                                    fclk   25% (625 ps)  25% (625 ps)
every port in shift                                      shift  25% (2.5 ns)  25% (2.5 ns)
=======================================================  =====  ============  ============

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF.
In the functional mode sign-off takes each link budget as both the latest and the earliest arrival.
Its shift mode times hold with every input changing right at the clock's mean arrival, and that passed at the ECO top in the release 4.1 run.
The hand-off SDC files (``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``) were read on each level's routed database and written back by the timer, so every budget is a number and they need no other file.
Their budgets keep ``-reference_pin`` on the block's own register clock pins, so they serve with the block's netlist, not with the Liberty model.

The 1.25 GHz part
-----------------

The chip's faster part takes ``kythira_sf_fast``, built fresh from the same RTL on the updated kit with ``mclk`` at 0.8 ns (plan, section Speed grade at 1.25 GHz).
``make handoff-fast`` gathers its GDS, LEF, slow, typical and fast Liberty views, routed netlist, SPEF, resolved SDC of each mode and the timing models of each mode under ``build/handoff/kythira_sf_fast``.

Its abstract is that of release 1.1: the same die, and every pin on the same layer with the same rectangle, placed from release 1.1's abstract and held FIRM.
``make abstract-fast`` compares the fast hand-off LEF with release 1.1's, and sign-off's frozen check holds the pins and their order against release 1.1's routed top.
The partitions keep their places, and the supply pins on M9 are unchanged.
For the faster part the chip therefore changes only the clock and the timing models:

* ``mclk`` at 0.8 ns (1.25 GHz), with the same 26 ps setup and 8 ps hold uncertainty. ``fclk``, scan shift, the port budgets in ns and the drivers and loads stay as above.
* The fast part's views and models in place of the released ones.

======================  ======  ===================  ===================
View                    Corner  mclk minimum period  fclk minimum period
======================  ======  ===================  ===================
``kythira_sf_slow``     SS      758.2 ps             920.7 ps
``kythira_sf_typical``  TT      540.2 ps             632.2 ps
``kythira_sf_fast``     FF      431.0 ps             474.3 ps
======================  ======  ===================  ===================

The reset inputs of the fast part each meet a BUFx4 repeater halfway up the channel between ``u_bank1`` and ``u_bank2``, on two short rows with their own taps, so the router no longer flags them (run record The 1.25 GHz grade, section Reset repeaters).
The rows lie inside the outline and 1.08 um from the partitions, so the part still needs no halo from the chip.
The request for a driver beside the pins stays for the released part; the fast part needs no more than the BUFx4 that its constraints assume.

The 1.15 GHz part's power recovery
----------------------------------

The 1.15 GHz part's next stepping takes ``kythira_sf_lp``, built fresh on the updated kit from the same RTL with the define ``SF_LP``, at the released 0.8695 ns (plan, section Power recovery of the 1.15 GHz part).
``SF_LP`` puts a clock gate on each SRAM macro's clock, enabled by the macro's chip enable and opened by ``scan_mode``; function, latency and throughput are those of the released part, cycle for cycle.
``make handoff-lp`` gathers its GDS, LEF, slow, typical and fast Liberty views, routed netlist, SPEF, resolved SDC of each mode and the timing models of each mode under ``build/handoff/kythira_sf_lp``, and the partition's under ``build/handoff/sf_bank_lp``.

The lp layout is a drop-in for the 1.15 GHz part's ECO layout:

* Its abstract is that of release 1.1, placed from release 1.1's abstract and held FIRM, as the 1.25 GHz part's is. ``make abstract-lp`` compares its LEF with release 1.1's, and sign-off's frozen check holds the pins and their order against release 1.1's routed top.
* The partitions keep their places, the supply pins on M9 are unchanged, and the clocks, port budgets, drivers, loads, resets and scan chains are those of the sections above.
* The reset inputs each meet a BUFx4 repeater halfway up the channel between ``u_bank1`` and ``u_bank2``, as in the 1.25 GHz part, so the request for a strong driver beside the pins does not apply to this stepping.

It has its own timing views and models, which the chip must take in place of the released ones:

======================  ======  ===================  ===================
View                    Corner  mclk minimum period  fclk minimum period
======================  ======  ===================  ===================
``kythira_sf_slow``     SS      779.3 ps             817.2 ps
``kythira_sf_typical``  TT      552.1 ps             562.8 ps
``kythira_sf_fast``     FF      458.1 ps             424.3 ps
======================  ======  ===================  ===================

In the release 4.1 run the lp pair drew 46.21 mW a partition and 375.76 mW at the top on the workload, against 79.95 and 645.1 mW for the frozen pair, and its static drop on VDD was 0.54% in the partition and 1.14% at the top, 1.68% together.
Its power saving rests on the SRAM models, which charge 1.345 pJ on every clock edge whether the macro is enabled or not; a gated macro sees an edge only in its enabled cycles, about a quarter of them.
A real memory states its idle-edge energy apart, so the pair's power figure is an estimate, and the chip's power budget should be set from the memory's own data.
The IR analysis adds the specification's figures of 2.0 and 1.0 mW a macro for every cycle, gated or not.

The six-way part
----------------

The chip's 1 MB part takes ``kythira_sf_w6``, the six-way derivative, built from the same RTL with ``SF_WAYS`` at 6 on the updated kit, at 1.15 GHz (plan, section Six-way derivative).
``make handoff-w6`` gathers its GDS, LEF, slow, typical and fast Liberty views, routed netlist, SPEF, resolved SDC of each mode and the timing models of each mode under ``build/handoff/kythira_sf_w6``, and the partition's under ``build/handoff/sf_bank_w6``.
The ports, their budgets, the clocks, resets, scan chains, drivers and loads are those of the sections above, and CONFIG reads 6 in its WAYS field.

The derivative has its own abstract:

* Die 520.776 x 258.120 um, with the eight partitions (126.36 x 110.70 um) in two rows of four about a 32.4 um spine and 3.24 um channels.
* Pins on the released edges and in the released order: 164 request and notice pins on the west edge (M4, y = 128.5 to 144.2 um), 130 response pins on the east edge (M4, y = 120.5 to 132.9 um), 86 AHB-Lite pins on the north edge (M7, x = 255.3 to 266.2 um) and 214 clock, reset and scan pins on the south edge (M7, x = 23.5 to 498.5 um), each column's partition chains below that column.
* Supply pins on M9, 25 straps each of VDD and VSS across the die, as the released part has them.
* Nothing of the block lies outside its rows and partitions closer than 1.08 um to the outline, so it needs no halo from the chip.

======================  ======  ===================  ===================
View                    Corner  mclk minimum period  fclk minimum period
======================  ======  ===================  ===================
``kythira_sf_slow``     SS      787.5 ps             845.4 ps
``kythira_sf_typical``  TT      570.8 ps             588.5 ps
``kythira_sf_fast``     FF      461.9 ps             448.2 ps
======================  ======  ===================  ===================

The reset inputs each meet a BUFx4 repeater halfway up the channel between ``u_bank1`` and ``u_bank2``, as in the 1.25 GHz part, so the part needs no more than the BUFx4 driver that its constraints assume.

Static IR drop is shared as in the released part, 1% to a partition and 2% to the top.
The six-way partitions hold 6 tag and 2 predictor macros each, 64 in all, so the analysis figures come to 14 mW of macros a partition.

Spare cells for metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels carry spare cells, in groups of eight named ``spare_COLUMN_BAND_KIND``, where COLUMN and BAND count the group's place on a grid over the level's free rows from the west and south.

======  ===============================  ==========================================
Kind    Cell                             Pins free for a change
======  ===============================  ==========================================
inv     ``INVx2_ASAP7_75t_L``            A, Y
buf     ``BUFx2_ASAP7_75t_L``            A, Y
nand2   ``NAND2x2_ASAP7_75t_L``          A, B, Y
nor2    ``NOR2x2_ASAP7_75t_L``           A, B, Y
aoi22   ``AOI22x1_ASAP7_75t_L``          A1, A2, B1, B2, Y
oai22   ``OAI22x1_ASAP7_75t_L``          A1, A2, B1, B2, Y
flop    ``SDFHx1_ASAP7_75t_R``           CLK, D, SI, SE, QN
tie     ``TIELOx1_ASAP7_75t_L``          L, which holds every input of its group low
======  ===============================  ==========================================

A metal-only change disconnects the inputs that it uses from the group's tie net (``spare_COLUMN_BAND_low``) and connects them and the output to the logic.
A spare flop taken into use must be added to a scan chain or excluded from scan, and hung on the clock tree.
The partition holds 28 groups (224 cells) over its channels and the band at the spine end, and the top 19 groups (152 cells) along the spine, at most 28 um from any row point along the rows (``make spares-w6-sf_bank spares-w6-kythira_sf`` prints each group's count by region).
The pictures ``runs/sf_bank_w6_spares.png`` and ``runs/kythira_sf_w6_spares.png`` show their spread.

Revision A1
-----------

Revision A1 (``kythira_sf_w6_a1``) adds the counter freeze to the six-way top, which we call A0 here (plan, section Revision A1).
It is laid out from its own netlist by A0's scripts, over the same ``sf_bank_w6`` partitions, and it is a drop-in for A0:

* The abstract is A0's. Both tops place their pins from the table of release 3.0's six-way abstract, and ``make lef-a1`` writes A1's abstract from its routed database as A0's is written and compares the two line for line. On the layouts of 452ea92 the two files are identical byte for byte.
* The partitions stand where A0 has them (``make macros-a1``).
* The timing models of each mode and corner have A0's pins and, pin by pin, the same kinds of arc. Only their values differ.

A1 is a layout of its own, so every mask differs from A0's, and its scan chains are stitched as A0's are, with the FREEZE flop on a mesh chain, so the chip's scan patterns for A1 are its own.
In our scan checks of 452ea92 (``make scan-w6-a1`` and ``make scan-w6-kythira_sf``), chain [99] holds 754 flops with a true output in A1 and 753 flops with an inverted output in A0, and every other chain has the same length and polarity in both.
The top keeps 152 spare cells for later metal-only changes, as A0 does.

Firmware must read REVISION, CONFIG[27:24], before it uses FREEZE, CTRL[1].
REVISION reads 1 in A1 and 0 in every other part, where CTRL[1] is ignored and reads 0 (interface note, section Revision A1: counter freeze).

``make handoff-w6-a1`` gathers A1's GDS, LEF, routed netlist, SPEF, resolved SDC of each mode and timing models of each mode under ``build/handoff/kythira_sf_w6_a1``, once ``make lef-a1`` has passed, and the partition's views under ``build/handoff/sf_bank_w6``.
A1 hands over no views in the flow's own mode, so the chip times both modes with the mode models.

Known limits
------------

* A stream confined to one bank runs at half rate, because every operation takes one read and one write slot of the single-port macros. It is held back by credits and never lost.
* A way that fails parity stays failed, and reported as present in every module, until the sweep of the next mesh reset.
* The AHB-Lite slave serves word transfers only. Byte, halfword and unaligned transfers get the ERROR response.
* The SRAMs have no layout in the kit, so the GDS holds them as empty cells and DRC and LVS take them as black boxes. The top's LVS traces its metal to the partition pins and does not look inside.
* DRC ran on drawn shares of the windows. In the release 4.1 run it passed on 441 of the ECO top's 2,205 windows and on 52 of each partition's 256, frozen and ECO.
* The router's estimate of a glitch on the reset inputs stays at 0.68 of the supply, as the section Resets says. Clearing it needs a repeater partway up their run, and so rows in the south channel or the reset pins moved, in a later layout.
