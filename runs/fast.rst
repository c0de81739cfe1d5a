The 1.25 GHz grade
==================

The grade was built fresh from the frozen RTL on the updated kit, with ``mclk`` at 0.8 ns, as ``sf_bank_fast`` and ``kythira_sf_fast`` (``flow/fast.mk``, ``doc/plan.rst``, section Speed grade at 1.25 GHz).
Release 1.1's figures at 0.8695 ns had put the partition about 44 ps, the top about 35 ps and flat timing about 59 ps short at the new period, if the worst paths kept their delays.
They did not: synthesis against the 0.8 ns constraints and the stage repairs closed every class at the first run, with the SLVT share at 5.9% in the partition and 15.0% at the top (9.6% in the top that was signed off).

First run
---------

The first run used the released stage scripts unchanged, with the fast constraints, the updated kit and the banned cells as ``dont_use`` (working tree after commit ca2e197).
Its flow timing on sign-off's kind of parasitics, func mode, read with the constraints before the parasitics, as the timing script did then:

.. list-table:: First run, flow timing in ps
   :header-rows: 1

   * - Level
     - Placed setup (ideal clocks)
     - Routed setup, SS
     - Routed hold, FF
     - SLVT
   * - partition
     - +47.4
     - +26.5
     - +13.3
     - 5.9%
   * - top
     - +24.3
     - +25.8
     - +11.9
     - 15.0%
   * - flat
     -
     - +17.5
     - +12.1
     -

The top's route log still flagged ``mrst_n`` at 0.70 of the supply, since that run had the released floorplan without the repeaters.

Worst paths by class
--------------------

The classes that the plan names were read on the placed and routed layouts that were signed off (partition of commit 2b8050a, top of commit 3968096), func mode at SS, each with the worst path that starts or ends in the class.
A scratch session of the router's timer read each stage's database, the placed one with ideal clocks and placement estimates, the routed one with its tree and sign-off's kind of parasitics; the script was not kept.

.. list-table:: Worst setup slack by class in ps
   :header-rows: 1

   * - Class
     - Placed
     - Routed
     - Worst routed path
   * - partition, out of the macros (B1)
     - +138.8
     - +49.7
     - way 2 tag macro ``rd_out[28]`` to ``b2_valid``
   * - partition, into the macros (B0)
     - +124.5
     - +26.9
     - ``lk_line[31]`` to the predictor macro's address
   * - partition, update stage (forward loop and victim pointer)
     - +316.0
     - +90.9
     - ``u_update.pointer[1]`` to ``b3_evict_presence[3]``
   * - partition, from its pins
     - +99.0
     - +25.9
     - ``lk_line[17]`` to the write buffer's hit flag
   * - partition, to its pins
     - +186.3
     - +68.5
     - ``mt_data[31]``
   * - top, out of the partitions
     - +179.5
     - +57.3
     - ``u_bank1/rs_valid`` to the west merge's ``out_data[66]``
   * - top, into the partitions
     - +238.6
     - +81.8
     - the steer's ``east_lookup[31]`` to ``u_bank3/lk_line[31]``
   * - top, merge across the width (M1)
     - +299.6
     - +108.8
     - west merge ``out_data[47]`` to the east stage's ``rsp_flit[47]``
   * - top, from its ports
     - +340.5
     - +40.0
     - ``evn_flit[41]`` to the ingress flop
   * - flat, across the boundary
     -
     - +35.5
     - inside ``u_bank0``, ``b1_set[5]`` to ``u_update.pointer[2]``

No class needed a change before the next run, so no RTL change is named.
The runs that followed changed the repair's aim and the reset inputs only.

Repair aim
----------

Sign-off's extraction had read the released top's spine paths up to 27 ps slower than the routed repair's own, so the fast top's routed repair aims at 40 ps, as the released ECO does, and the partition's at 20 ps, since its paths out end in the top's merge within the cycle (``flow/kythira_sf_fast/config.tcl``, ``flow/sf_bank_fast/config.tcl``).
The repair's own figure went from +14.8 to +40.8 ps at the top and from +17.4 to +20.9 ps in the partition.

Reset repeaters
---------------

The fast top's floorplan holds a row piece halfway up the channel between ``u_bank1`` and ``u_bank2`` (``flow/kythira_sf_fast/pdn.tcl``).

* Channel: x = 311.796 to 314.496 um. The rows keep the 1.08 um halo on both sides and run from x = 312.876 to 313.362 um, 9 sites each.
* Rows: ``RESET_ROW_mrst_n`` at y = 78.300 um (R0) and ``RESET_ROW_frst_n`` at y = 78.570 um (MX), meeting at the middle of the south row. Each holds its tap (TAPCELL_ASAP7_75t_R at x = 312.876 um, FIRM) and one BUFx4_ASAP7_75t_L.
* Repeaters: ``mrst_n_repeater1`` at (312.984, 78.300) and ``frst_n_repeater2`` at (312.984, 78.570) um, FIRM. They stand as the ports' buffers, so each reset port meets its repeater and nothing else.
* Rails: the grid's M1 and M2 followpins, VSS at y = 78.30 and 78.84 um and a shared VDD at 78.57 um.
* Hookup: the spine's M5 VDD strap at x = 312.900 to 313.020 um crosses the rows, and the grid drops onto the rails there. VSS gets an M5 strap of its own at x = 313.200 to 313.320 um, 0.18 um clear of the VDD strap, which runs up the channel into the spine and meets its straps there. At 0.084 um from the VDD strap the grid generator cut the new strap back to a piece with no connection, so the script takes the track farthest from the other straps and stops below 0.18 um.

Sign-off's checks came first, on the floorplan and the placed top (in a folder of their own, with the released partition views):

* ``signoff run --early`` on the floorplan: all five groups passed, and no row or cell lies over 30 um from a tap.
* ``--only placement,grid`` on the placed top: the grid passed 7 of 7, and the placement check again gave no verdict. Its log showed a range error inside OpenROAD's ``check_placement``, raised on the two fence regions of the port flops (``west_ports``, ``east_ports``) once rows stop below the spine and start again lower down. Sign-off takes the core as the extent of the rows, which now reaches down to the piece. The same layout without the regions passed placement 4 of 4.
* The fences hold the port flops during placement only, so the fast top drops them at the start of the clock tree stage (``flow/kythira_sf_fast/cts.tcl``). Later legalization is no longer held to them; the port registers' routed slack is in the table above.
* The floorplan check (``make check-floorplan-kythira_sf_fast``) passed 15 of 15, including the 1.0 um keep-out around the partitions.

.. list-table:: Reset inputs, release 1.1's ECO top against the fast top
   :header-rows: 1

   * - Figure
     - Release 1.1 ECO top
     - Fast top
   * - driver from the pin
     - the chip's driver alone, to the first buffers in the spine
     - the chip's driver to a BUFx4 repeater in the channel
   * - unbuffered run from the south pins
     - about 156 um
     - about 78 um
   * - coupling to ``fclk``
     - 0.08 fF (``mrst_n``), under 0.1 fF (``frst_n``)
     - 0.00 fF (``mrst_n``), 0.06 fF (``frst_n``)
   * - largest switching neighbour
     - ``scan_out[100]``, 2.2 fF on ``frst_n``
     - ``scan_out[100]``, 0.8 fF on each port net and 1.7 fF on the repeated ``mrst_n``
   * - total capacitance of the port net
     - 14.9 fF (``mrst_n``), 19.2 fF (``frst_n``)
     - 9.0 fF (``mrst_n``), 8.9 fF (``frst_n``)
   * - the router's figure
     - ``mrst_n`` may move by 0.68 of the supply
     - no set or reset net flagged (``make reset-nets-fast``)

Coupling figures come from the flow's SPEF written by the sign-off extractor's rules (``6_final.rcx.spef``, ``7_eco.rcx.spef``).
The close-up ``runs/kythira_sf_fast_reset_repeaters.png`` shows the two rows, their taps and repeaters, the rails and the M5 straps.

Sign-off
--------

Both fast levels then went through whole sign-off runs with ``--record`` (partition 16 minutes, top 27 minutes), which wrote their rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sf_bank_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS   0.027121 ns (at least 0), lk_line[17] to u_write_buffer.hit[3]$_SDFF_PP0_/D
   ir drop/VSS           0.47429 % (at most 0.8), 3.32 mV at clkbuf_leaf_0_mclk (57.078, 73.98)
   SIGNOFF PASS kythira_sf_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
   slack setup/func/SS   0.040164 ns (at least 0), evn_flit[41] to u_ingress.evn_flit_q[41]$_DFF_P_/D
   slack hold/func/FF    0.014494 ns (at least 0), u_steer.east_notice[23]$_SDFF_PP0_/QN to u_steer.east_notice[7]$_SDFF_PP0_/SI
   ir drop/VDD           2.0853 % (at most 2.2), 14.6 mV at u_bank4 (79.833, 225.271)
   frozen                2 of 2 items passed (pins, pin_order against release 1.1's routed top)
   power period/mclk     the workload test=workload runs mclk at 0.8 ns, and the mode func signs it off at 0.8 ns

Sign-off's frozen check could not read release 1.1's frozen top, which holds 88 cells that the update removed (``INVx1_ASAP7_75t_SL`` among them), so the fast configuration compares the pins with the ECO top, release 1.1's shipped layout, whose pins are the same.
Our own checks on the pair passed: flat timing (+35.5 ps setup at SS, +13.8 ps hold at FF), scan shift through all 12 and 104 chains, SLVT (5.9% and 9.6%), banned cells, IR of both levels together (2.54% on VDD), the abstract against release 1.1's (596 pins, 651 shapes), the route log, and the top's timing model against flat timing (worst 9.3 ps of 10, the scan inputs' setup).

Three of the top's 30 mutants survived (27 caught, 90%, against at least 85%):
the clock gate's ``scan_mode`` pin in bank 7, as in release 1.1, a predictor macro's address bit 6 stuck at 0 in bank 1, and a way's forwarded activity count (``ahead_at_least[1]``) stuck at 1 in bank 5.
The ECO top's last whole run at 0.8695 ns caught the last two, with the workload and the same-set runs, and the same testbench at 0.8 ns did not.
Why the shorter period hides them was not investigated.
The testbench is locked with the release, so no test was added, and the two survivors are listed for its next revision.
The testbench revision for the six-way derivative found the cause and added tests that catch both at either period (``runs/w6.rst``, section Survivors of the 1.25 GHz top).
