Late kit update ECO
===================

The ECO took the frozen routed databases of the layouts of be270ed (``make eco-LEVEL``, commit 5564cea) to the updated kit; ``doc/eco.rst`` describes the steps.

Partition
---------

The ECO swapped 338 banned instances (315 INVx1, 19 OAI22x1, 4 AOI22x1, all SLVT) for their LVT twins.
On the new RC, setup still held, so the routed repair made no change.
The repair's own reading was setup +10.4 ps and hold +13.3 ps (``tools/logs/eco.txt``).

Top
---

The ECO swapped 88 banned instances (79 INVx1, 9 OAI22x1).
On the new RC the west response merge missed setup by 12 ps.
A first ECO (commit 5564cea) repaired to zero margin, +6.0 ps by the repair's own extraction, and sign-off's slack check then read one endpoint short:

::

    fail setup/func/SS: -0.00865 ns (at least 0), u_half_west.out_data[73]$_DFF_P_/QN to u_east_stage.rsp_flit[54]$_DFF_P_/D; 1 of 11904 endpoints miss

The top's ECO now asks the repair for 20 ps of setup margin (commit 790fcbc), and one round gave it, from -12.2 ps (total -82.5 ps) before repair to +20.6 ps after one round, with 57 cells resized (38 to another threshold voltage), 22 more resized and 68 hold buffers added (``tools/logs/eco.txt``).

Sign-off's slack check then passed (48 of 48 items, ``--only slack``).

Results
-------

Extracted timing from the flow, one mode and corner a session on the updated kit, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - func setup SS
     - func hold FF
     - shift hold FF
     - Router violations
   * - ``sf_bank``
     - frozen, old kit
     - +34.3
     - +13.2
     - +13.2
     - 0
   * - ``sf_bank``
     - ECO, new kit
     - +10.4
     - +13.3
     - +13.3
     - 0
   * - ``kythira_sf``
     - frozen, old kit
     - +7.9
     - +14.9
     - +14.9
     - 0
   * - ``kythira_sf``
     - ECO, new kit
     - +20.6
     - +15.0
     - +15.0
     - 0

No banned cell remains at either level (``make banned-LEVEL``), and the proofs of both ECO netlists against the frozen RTL pass (``make equiv-eco-LEVEL``).

Sign-off
--------

The partition's whole ECO sign-off run (``signoff/sf_bank_eco.toml``, 28 minutes) passed 28 checks and failed one:

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        1 of 1 items passed
    FAIL  corners      16 of 17 items passed
            fail shadowed/FF: 24 cells of the layout are defined twice in Liberty: OR2x2_ASAP7_75t_R, ...
    SIGNOFF FAIL sf_bank_eco (not signed off): 28 passed; failed: corners

Its figures: setup +0.026 ns, hold +0.013 ns, IR drop 0.56%, 338 cells resized and none added, removed or moved, so 0.84% of the 40,063 cells changed; DRC and LVS passed.
The corner fault was the configuration's own: a pattern for the FF cell views also took a later SIMPLE view that the platform carries.
Each corner now names the views that the flow reads (commit 167db07), and the corner check then passed alone (17 of 17 items); the whole run was not repeated.

The top's whole ECO sign-off run (``signoff/kythira_sf_eco.toml``, commit 790fcbc, 40 minutes) passed 29 checks and failed one:

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        48 of 48 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
            fail sf_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL kythira_sf_eco (not signed off): 29 passed; failed: levels

Its figures: setup +0.019 ns, hold +0.015 ns, IR drop 0.50%, 68 cells added, 166 resized, 10 moved and none removed, 0.86% of 27,172 cells; the mutant check caught 27 of 30.
The levels fault is one of order: the partition's ECO GDS was written again after the partition's own ECO run (which had failed on its corner setting), so no whole partition ECO run has judged that GDS. A whole ``sf_bank_eco`` run and then a whole ``kythira_sf_eco`` run, as ``make signoff`` orders them, is the next step; neither was started again in this session.
