Kythira-SF design review
========================

The plan was reviewed before any design work, first as an architecture and then as the specification with its interface note.
Each finding below was shown by a failing case, and the plan now carries its fix.
A finding stays open until its cover exists and passes.
A cover marked pending does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - At power-on, or after a scan test, the first lookup reads 12 random words. About half fail parity, so nearly every set holds a failed way, every miss reports all 32 modules, and the failed ways are never rewritten.
     - high
     - After every release of the mesh reset each bank sweeps its 256 sets, writing every way invalid with good parity and every predictor word as 0x22222222, and clears its victim pointers. Credits go out only after the sweep. The SRAM chip enables are held off while ``scan_en`` is high.
     - ``+test=ordering +sram_init=ones`` and the other runs from random SRAM contents, ``+test=resets``; sign-off's gate simulation from random and all-ones starts
   * - 2
     - The home agent withholds ``rsp_credit`` for three cycles while lookups arrive one a clock, and responses reach a one-flit merge register with nowhere to go. Responses of two banks can also meet at a merge after one bank has stalled.
     - high
     - A back-invalidation travels in the flit of its lookup's response. Each bank has a 4-entry response queue at M0, covered by its response credits, and a request credit returns only when its flit leaves the east edge. The latency without contention is 8 cycles for every bank.
     - the pipeline model, ``+test=backpressure``, ``+test=latency``
   * - 3
     - Lookup H of module 7 issues in cycle 2 and adds module 7 to way 4 in B2, and lookup C of the same set issues in cycle 4. With the write-buffer insert in B3, C finds the update neither in the write buffer nor in the B2 forward, and way 4 loses module 7.
     - high
     - The insert moves to the end of B2 and parity to the drain path. An operation one cycle behind takes the B2 forward, and one two or more cycles behind finds the write buffer.
     - the pipeline model with operations 1 to 4 cycles apart, ``+test=sameset``
   * - 4
     - With a four-entry write buffer, seven lookups to bank 0 back to back and a queued notice, the lookups stop when the buffer is full but the notice takes a slot ahead of the drain. The inserts in flight reach six.
     - high
     - A read of any kind issues only while the buffer has a free entry for it and for every operation in B1 and B2, otherwise the slot drains.
     - the pipeline model, ``+test=stride`` with notices, and the RTL's assertion that the buffer never overflows
   * - 5
     - In a full set with D = 7 the ways tie at 7, and a tie-break to the lowest way cycles the victims through ways 0 to 7 while ways 8 to 11 keep dead lines for thousands of allocations. A line allocated with D = 0 is dead at once, and a count that saturates at death can only shorten D.
     - high
     - D runs from 1 to 7. Ties go from a per-set victim pointer that moves past each victim. Training steps D down when a line dies early and up when it outlives its prediction.
     - ``+test=workload`` and ``+test=sameset``, with victims and dead and live counts compared with the reference model
   * - 6
     - Every west-to-east wire of the top runs in the spine on M2, M4 or M6. With eight response buses driven to one merge at the east end, more than 700 wires cross one cut, against 655 usable M4 and M6 tracks in a 20 um spine.
     - high
     - Responses merge in two stages, one for each half, and the request bus is one broadcast bus. The worst cut then carries about 590 wires, which use 60% of the usable tracks of a 30 um spine, for a die of about 670 x 345 um.
     - the floorplan check; the top's global route, with no gcell edge short of tracks and one over the adjusted capacity, and its detailed route with no router violation (top route record in runs/)
   * - 7
     - Every operation needs a read slot and a write slot of the single-port macros. With the bank taken from LA[7:5], a 16 KB stride keeps those bits fixed and sends every lookup to one bank, which serves half a lookup a clock.
     - high
     - The hashed bank index spreads strided streams over the banks. No fix for a stream confined to one bank, because that is the cost of single-port macros. It runs at half rate, held back by credits and never lost.
     - ``+test=workload`` throughput figures, ``+test=stride`` for half rate without loss
   * - 8
     - Way 3 of a set tracks line Y in module 9 and fails parity. If the register block clears it, a later lookup of Y from module 4 reports no module present and module 9 is never snooped.
     - high
     - No clear. A failed way stays failed, and present in every module, until the sweep of the next mesh reset. Parity errors are injected for test through INJECT.
     - ``+test=parity`` with one, several and all ways of a set failed
   * - 9
     - With a 4 KB predictor region the slice holds two of its lines, in different banks. A line wrongly predicted dead is evicted, fetched and evicted again, and no other line in its bank trains the entry.
     - medium
     - The region is LA[41:12] (256 KB), which puts exactly 16 lines in every bank, with the up-down training of finding 5.
     - ``+test=workload`` dead and live victim counts
   * - 10
     - With every AHB-Lite input registered before any logic, ``HREADYOUT`` for a data phase cannot depend on its address phase. Either a read returns stale data or an idle transfer gets a wait state, which AHB-Lite forbids.
     - medium
     - The mesh link ports stay registered at their flops. The AHB-Lite slave decodes ``HSEL``, ``HTRANS`` and ``HREADY`` into its ``HREADYOUT`` and ``HRESP`` flops within the 1.25 ns input budget and drives every output from a flop.
     - ``+test=ahb`` with idle, back-to-back and waited transfers under a protocol checker; fclk timing at the port budgets in sign-off's slack check of the routed top
   * - 11
     - The synchronizers release the port logic two or more cycles after ``mrst_n`` or ``frst_n`` rises. A credit or an AHB-Lite address phase in that window is lost.
     - medium
     - The interface note gives, for each port, the first edge after release at which it takes transfers and credits, and the ports ignore them before it.
     - ``+test=resets`` with an access and a credit at the first allowed edge after each reset, alone and together
   * - 12
     - Module 9 evicts line Y and fetches it again, and its lookup overtakes its notice in the router. The lookup sets presence bit 9, the late notice clears it, and module 9 holds Y untracked.
     - high
     - The mesh ordering rule of the interface note. A module sends a request for a line only after its earlier notice for that line was accepted, and the slice issues a notice before any lookup of its line that arrived in the same or a later cycle.
     - the message model (a copy without the rule fails its presence invariant), ``+test=ordering``
   * - 13
     - The home agent withholds ``rsp_credit`` until its back-invalidations complete, and those wait on eviction notices. A lookup with no room on the response path blocks the bank pipeline, the notices behind it never issue, and the chip deadlocks.
     - high
     - Each bank takes a response credit for a lookup at B0. A lookup without one waits in its queue, and notices, which need none, issue past it.
     - the pipeline model (notices keep issuing while ``rsp_credit`` is withheld), ``+test=backpressure``
   * - 14
     - With lookups always first, a continuous lookup stream to one bank holds its notices and entry reads. The waiting notices keep the slice's shared notice credits, so notices stop at every bank, and the entry read holds AHB-Lite in wait states.
     - high
     - A notice or entry read that has waited through four lookups takes the next read slot.
     - ``+test=starve``, the pipeline model
   * - 15
     - A home agent grants its response credits right after reset, while the banks are sweeping. Counted only after the sweep, they are lost and the slice never sends a flit.
     - high
     - ``rsp_credit`` is counted from edge 3 after reset release, independently of the sweep.
     - ``+test=resets`` and ``+test=ordering`` with credits granted from edge 3
   * - 16
     - 32 modules with buffers aligned to 4 MB present equal LA[15:0] at every offset. With the set from LA[15:8] and the bank from LA[13:5], the lines at one offset share one set of one bank and thrash its 12 ways. Strides of 1 MB and more stay in one bank.
     - medium
     - Both indices fold tag bits in, the set with LA[31:16] and the bank with every 3-bit group up to LA[41].
     - ``+test=aligned`` with 32 buffers aligned to 4 MB and 1 MB and 4 MB strides
   * - 17
     - Module 9 holds Y shared, sends a read-exclusive for Y and then a notice for its old copy. The order rules let the lookup issue first, so the notice clears bit 9 of the new exclusive owner.
     - high
     - A second mesh rule in the interface note: a module sends no notice for a line while its own request for that line has no response.
     - the message model, which holds both rules (``+test=ordering`` keeps them)
   * - 18
     - A mesh register read waits on the handshake when ``mrst_n`` falls, and its acknowledge has already crossed. The interface asked for ERROR, which no design can give, because the fabric side sees the mesh reset only through its synchronizer.
     - medium
     - The interface now asks for ERROR only for an access still waiting at the third fclk edge after the fall.
     - ``+test=resets`` at every offset of a register transfer

Review of the reset-input change
--------------------------------

The change of release 1.1, which keeps the reset inputs clear of crosstalk in the shipped layout, was reviewed against the requirements before work began.
Its findings are below, with what the work showed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 19
     - ``frst_n``, ``fclk`` and ``mrst_n`` run north on M7 at x = 311.12, 311.31 and 311.50 um, 0.192 um apart, for about 154 um. A buffer of the block at the pin drives the same run from the same end, and a BUFx12f driver in the constraints already left the router's figure at 0.65, so a pin buffer may not clear it.
     - medium
     - Scratch ECOs of the routed ECO top, one change each, before any lasting change. The router's figure follows the length of the run from the pin to the first buffer: a pin buffer left 0.70 and a separate track 0.68, while a repeater halfway cleared it.
     - ``runs/crosstalk.rst``, section What the router's figure follows
   * - 20
     - The core starts at y = 2.16 um, so rows in the south margin lie outside it, and moving the core edge fails the ECO's frozen outline.
     - high
     - No rows in the margin. Sign-off also takes the core as the extent of the rows, which is the spine alone, so a row piece anywhere in a channel moves it as well: the repeater on channel rows failed the frozen check and was not kept.
     - sign-off's frozen check on the ECO top (``runs/crosstalk.rst``, section Rows in the channel)
   * - 21
     - Cells in the margin, within 1.08 um of the outline, would void the integration notes' statement that the block needs no halo from the chip.
     - medium
     - No cell was added outside the rows of the frozen layout, so the statement stands.
     - the ECO top's placement check and its frozen check
   * - 22
     - The grid does not reach the channel mouth: M9 starts at y = 2.151 um, the lowest M8 straps lie over a partition, and the M7 VDD strap beside the pin wires starts above their escapes. New rows there need new supply shapes.
     - medium
     - The shipped change adds no rows and no supply shapes. The channel rows that were tried (at y = 70.47 um) took VDD from the channel's M5 strap and VSS from the M8 strap above them through drawn via stacks.
     - sign-off's grid and IR checks on the ECO top
   * - 23
     - Editing a script that the frozen stages read, such as the Liberty list in the common flow script, rebuilds the frozen databases, which must stay as released.
     - high
     - The change is a step of its own, read only by the top's ECO, with a hook read only by the ECO stage. No file that a frozen stage reads changed.
     - the release run rebuilds both frozen databases, and their DEF files equal those of release 1.0 byte for byte

Review of the speed grade
-------------------------

The 1.25 GHz speed grade (the plan, section Speed grade at 1.25 GHz) was reviewed against the requirements, the plan and the fast levels' limits before its layout work began.
Rows 24 to 28 come from the review of the speed grade, and each stays open until its cover has run on the fast levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 24
     - Release 1.1 reads +10.4 ps in flat timing at 0.8695 ns, 24 ps below the top's +34.4 ps, so flat timing starts about 59 ps short at 0.8 ns, not 35 to 44 ps. The frozen flows repair to 0 ps, while sign-off read spine paths up to 27 ps worse than the repair (the first ECO top: +6.0 ps in the repair, -8.65 ps at sign-off). The released flat-timing constraints fix the period at 869.5 ps, so a flat run of the fast pair set up like the ECO pair's would time the old period.
     - high
     - The target is flat slack of at least zero at 0.8 ns. The routed repair of the fast levels aims above zero, at 20 ps in the partition and 40 ps at the top. Flat timing of the fast pair reads its own constraints at 0.8 ns.
     - ``make flat-timing-fast`` (func SS setup, func FF hold, shift FF hold) with ``constraints/kythira_sf_fast.sdc``; sign-off of ``sf_bank_fast`` and ``kythira_sf_fast`` (``signoff/sf_bank_fast.toml``, ``signoff/kythira_sf_fast.toml``)
   * - 25
     - The top's pins are placed by region at the floorplan stage and follow the partition pins that they connect to. If the fast partition moves ``scan_in[0]``, the top's ``scan_in[0]`` moves with it, and the chip's floorplan no longer takes either part. The fast limits hold only the die area.
     - high
     - Every top pin is placed at its release 1.1 position, layer and size and held FIRM. The fast top's outline and every pin are compared with release 1.1's abstract in CI and on the hand-off LEF.
     - ``make abstract-fast``, whose self-test ``make abstract-selftest`` must fail on a moved pin; sign-off's ``[frozen]`` table in ``signoff/kythira_sf_fast.toml``, which keeps ``pins`` and ``pin_order`` against release 1.1's routed top
   * - 26
     - In release 1.1's trial, rows in the channel at y = 70.47 um left sign-off's placement check with no verdict (``check_placement gave no verdict``), besides the frozen-outline failure that a new floorplan removes. The flow's row rules (a 1.08 um halo, no piece under 14 um) and the floorplan check's 1.0 um keep-out would also drop or reject the piece, and inside the halos the 2.70 um channel keeps only 9 sites, one BUFx4 and one tap.
     - medium
     - The fast top's floorplan with the piece is built first and taken through sign-off's early, placement and grid checks before other layout work. If the placement check again gives no verdict, the grade keeps release 1.1's routing of the resets apart from ``fclk`` and the request for a strong chip driver.
     - ``signoff run --early`` on the fast top's floorplan; ``signoff run --only placement,grid`` on the placed fast top; CI's floorplan check; the router's route log of the fast top, with no set or reset net flagged
   * - 27
     - Release 1.1's CI took 1,314 s alone on a clean clone, and the fast pair's bench and early checks add about 780 s before their flows start, which takes CI past its 30-minute aim.
     - medium
     - CI runs the fast chain as a second make job beside the released one. The fast levels' mutants and coverage, whose RTL and testbench are the released ones, are left to ``make signoff``, and the README says so.
     - ``.ci/run`` alone on a clean clone, timed, with the fast chain in its second make job
   * - 28
     - The locked testbench defaults its mclk period to 0.8695 ns and reads ``+period_ns``. Sign-off passes it the period of the first clock in the design file, so a fast design file left at 0.8695 ns would run the workload 8.7% slow, and sign-off's power and IR checks would use that activity. The project's own bench runs (scan shift, four-state reset) get no period from sign-off.
     - medium
     - The fast design files give ``mclk`` as 0.8 ns, and the project's own runs of the fast levels pass ``+period_ns=0.8``.
     - ``mclk 0.8000 ns`` in sign-off's bench logs of both fast levels; sign-off's power and IR checks at both fast levels. The scan and four-state reset benches have clocks of their own and read no period (the plan, section Testbench of the speed grade).

Review of the six-way derivative
--------------------------------

The six-way derivative for the 1 MB part (the plan, section Six-way derivative) was reviewed against the requirements, the plan and the derivative's limits, with the released RTL, testbench, flow and checks at hand, before its work began.
Rows 29 to 32 come from that review, and each stays open until its cover has run on the six-way levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 29
     - With ``SF_WAYS`` at 6 the same-set run reads way 7 of every bank and ways 9 and 10, which answer ERROR as the interface specifies for a way number of WAYS or more, so the bench fails. It also plans a lookup of the seventh line of a six-line set, and several injection masks shift to zero, so the cases that still run lose their purpose. The testbench was locked with release 2.0.
     - high
     - The testbench is revised first, so that every way number, line index and mask follows WAYS. The same revision adds tests for the two mutants that survive at the 1.25 GHz top.
     - the revised bench passes sign-off's bench, coverage and mutant checks at the six released configurations and at ``sf_bank_w6`` and ``kythira_sf_w6``
   * - 30
     - Spare flip-flops of the scan type placed after global placement are stitched into the chains, and spare buffers and tie cells are removed as unloaded drivers. Placed after stitching, they fail the floorplan check (every scan flop on a chain) and the scan-shift check (no scan flop left off the chains). A dont_touch spare flop stops the clock tree builder.
     - high
     - Spares carry the prefix ``spare_`` and go in after stitching and port buffering. The stitcher, the unloaded-driver clean-up and the repairs pass them by, spare flops stay free of dont_touch, and the project's checks count them apart.
     - the scan and floorplan checks of both six-way levels, with the spares counted by kind; the spare check (inputs tied, outputs unloaded), seen to fail once on a connected spare
   * - 31
     - The top is (4s + 3c + 5.6) by (2h + 36.8) um, so it comes to 2:1 only with a partition about 15 um wider than tall. A square partition of 118 um gives 1.78:1, and columns of three tag macros need a partition taller than wide, which gives 1.36:1.
     - medium
     - Tag macros stand at most two high and the partition is wider than tall, about 127 by 112 um at the estimate. Both die-area goals are upper bounds derived from that shape (16,700 um2 and 158,000 um2).
     - the project's floorplan check (63% and the outline), sign-off's die-area goals at both six-way levels
   * - 32
     - The fast grade kept coverage and mutants out of CI because its RTL and bench were the released ones. At six ways the RTL elaborates differently. In the released chain those two steps take 492 s and 138 s, and CI already takes up to 1,379 s with two chains.
     - medium
     - The six-way chain runs as a third make job with its own coverage and mutants. ``.ci/run`` is timed alone on a clean clone and kept under about 45 minutes, and whatever moves to ``make signoff`` to stay there is named in the README.
     - ``.ci/run`` alone on a clean clone, timed, with the six-way chain in its third make job

Also corrected in the plan before work began: channels snap to the 1.728 um grid, so they are 2.70 um only at the released width, and the repeaters' rows need at least that; the cell and macro area at the estimate is about 9,000 um2, not 8,700; the define is a change to the frozen RTL with a recorded reason; the fresh flow's repair aims at 20 ps and 40 ps, as the fast grade's does.

Review of metal revision A1
---------------------------

Revision A1 of the six-way top (the plan, section Metal revision A1) was reviewed against the requirements and the plan, with the released top's counters, register block, AHB slave, clock gate, spare-cell script and checks at hand, before its work began.
The reviewer built and ran nothing and did not read A0's routed netlist or DEF.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 33
     - Most mesh sinks near the counters sit behind the eleven counter gates and the read and entry gates. A spare flop hung on counter k's gated clock gets no edge once FREEZE closes gate k, so a later write of CTRL[1] = 0 is acknowledged and never lands.
     - high
     - The FREEZE flop is clocked as its RTL register is, on a leaf that a query traces to ``mclk`` through clock buffers alone, and joins a mesh scan chain between two neighbours.
     - sign-off's equivalence (each register's clock) and sign-off's frozen clock-tree check with the one new sink; the bench's release after a freeze in gate-level simulation
   * - 34
     - Every used spare fails three of the project's own checks: the spare check on its connected inputs and loaded output, the floorplan check on a spare flop in a chain, and the scan-chain reader on a chain through ``spare_*``. A spare cannot be renamed, since the frozen placement check counts a renamed cell as removed and added.
     - high
     - The patch writes the list of spares it uses into ``eco/a1``. The three checks take those as logic and chain members and hold every other spare tied and open; the released levels pass with no list.
     - ``spares-a1``, ``check-floorplan-a1`` and ``scan-w6-a1``, and their self-tests, each seen to fail with a used spare left off the list
   * - 35
     - Gating eleven enables takes a cell each and more, with no tie-high and every spare kind but the buffer inverting; the top's 19 groups stand in one row 27 um apart, so some new wires run 50 to 100 um from drive-1 cells. The counters' data cones do not change, so a comparison of register cones finds no enable.
     - high
     - A feasibility count from A0's netlist and DEF comes first and chooses the form of the gating. The comparison of the A1 and A0 netlists takes clock-gate enable pins as endpoints.
     - the count in ``runs/a1.rst``; flow timing of each new path at SS and FF on sign-off's parasitics
   * - 36
     - The top routes clocks on M4 to M7 and spine wires on M2, M4 and M6. Each net that gains a pin is destroyed and rerouted by the usual ECO recipe, so a net with an M6 or M7 piece in A0 changes those masks.
     - high
     - Every untouched net is held, but for one that a new wire's short made the router take again on M2 to M4; no held net whose A0 wire reaches V5 is ever taken again. A net that gains pins keeps its A0 wire and gains a branch; new wiring goes on M2 to M5.
     - sign-off's ``[frozen]`` layers check, with every unchanged layer listed
   * - 37
     - The bench checks counters as ranges, a CTRL write lands through the request synchronizer, and events reach the counters two cycles after the bank's pulse, so the freeze boundary cannot be checked to the cycle at the ports. The register that would show it is a spare flop with only QN in the netlist.
     - high
     - The interface states what holds at the ports (every read while frozen returns one value, the counts after release follow the model outside a stated window). The exact cycle is an assertion in the A1 RTL, carried to the netlist by the equivalence proof.
     - the A1 bench runs; five planted faults in the new logic, each caught

Also corrected in the plan before work began: an own comparison of the GDS layers would repeat sign-off's frozen layers check, so it is dropped; sign-off draws its mutants over the whole top, so A1 plants faults in the new logic; the released bench already reads CONFIG[31:24] as zero.

Review of the power recovery
----------------------------

The power recovery of the 1.15 GHz part (the plan, section Power recovery of the 1.15 GHz part) was reviewed against the requirements and the plan before its work began.
The reviewer read the released, ECO and fast records of power, the derived-pair make function, the clock tree script, A1's patch, the SRAM wrappers, the clock gate, the bank's chip enables and the macros' Liberty and simulation models.
It built and ran nothing and had no per-instance power table.
Rows 38 to 40 come from that review, and each stays open until its cover has run on the lp levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 38
     - The macros' models charge 1.345 pJ on every edge of ``clk`` whatever ``ce_in`` does, and the wrappers clock them from the free-running ``mclk``. That is about 3.1 mW a macro and 43 mW over 14, besides the 26 mW of analysis figures, so a partition's 79.56 mW holds only about 8.5 mW of standard cells. A cut of a fifth cannot come from the clock tree, sizing and Vt, which reach the cells alone.
     - high
     - Each macro's clock passes a clock gate enabled by its chip enable, inside the SRAM wrappers under ``SF_LP`` and opened by ``scan_mode``. The tree balances the gated macro clocks against the flops that read the macros, and hold into the macros is checked at FF in both modes. The baseline is a fresh build with no lever, and its breakdown puts the macros with their clock edges and enable duty first. The saving rests on models that charge idle edges, so it is an estimate.
     - sign-off's breakdown of the baseline and of each lever in ``runs/lp.rst``; the locked bench, coverage and mutants on the ``SF_LP`` RTL; sign-off's and the project's equivalence against it; sign-off's hold at FF in both modes
   * - 39
     - The top counts each hardened partition at its own run's figure (641.9 mW is 8 x 79.56 plus 5.46 mW). The partition module is still ``sf_bank``, so a top configuration that does not name the lp partition's report takes the released partition's run and reads about 641 mW whatever the lp partitions reach.
     - medium
     - The lp top's configuration reads the ``sf_bank_lp`` run's report, and the top is signed off after each record of the partition. Its goal is eight partitions at their goal plus the top's own logic of about 5.5 mW.
     - the top's ``power_mw`` against eight times the partition's plus its own logic, in ``runs/lp.rst``
   * - 40
     - Revision A1 applies its RTL patch to copies of ``rtl/`` with hunks in ``kythira_sf.sv``, ``sf_top_ahb.sv``, ``sf_top_counters.sv`` and ``sf_top_mesh_regs.sv``. A guarded gate near those hunks makes one reject, and A1 no longer builds, whatever the define says.
     - medium
     - ``SF_LP`` stands only in files that A1's patch does not touch: the two SRAM wrappers, ``sf_bank_way.sv`` and ``sf_bank_predictor.sv``. A1's patch step runs in the same CI run.
     - CI's ``patch-a1`` step, and the release run's byte-for-byte check of the earlier configurations' DEF files

Also corrected in the plan before work began: the slack targets of the lp levels lie below the shipped margins, so they are floors that recovery may spend down to; the macros take about 71 mW of a partition's 79.56 mW in all, not 26 mW; CI aims at 30 minutes.
