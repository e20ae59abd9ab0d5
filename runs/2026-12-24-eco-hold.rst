ECO on run full-11: hold at the input ports
===========================================

Run ``full-11`` (one level of sink clustering and an ``ICGx8DC`` region gate) failed sign-off on hold alone, at input
ports whose capture register's clock leaf came out of detailed routing later than the estimate (record of the H-tree
depth)::

    fail hold/func/FF: -0.003485 ns (at least 0), xbar_tx_credit to u_replicator.credit_in_q$_SDFF_PP0_/D
    fail hold/func_cmb_off/TT: -0.000688 ns (at least 0), scan_in[14] to u_parser.g_slice[0].skid_q[16]$_DFFE_PP_/SI
    fail hold/func_cmb_off/FF: -0.007811 ns (at least 0), xbar_tx_credit to u_replicator.credit_in_q$_SDFF_PP0_/D
    fail hold/scan_shift/FF: -0.003485 ns (at least 0), xbar_tx_credit to u_replicator.credit_in_q$_SDFF_PP0_/D

Run ``eco-11`` is ``make eco FLOW_VARIANT=eco ECO_FROM=base NUM_CORES=4`` in that run's clone, on commit ``713b44e``
(the ECO script of ``5d9dd6a``, which keeps repair off the scan enable tree as well as the port nets), with sign-off's
slow and fast parasitics and the stage's default margins of 10 ps and 10%.

Repair
------

The repair step timed the block with the flow's constraints and read::

    eco: before repair: setup 21.5 ps (0 endpoints), hold -3.7 ps (1 endpoints), 0 slew and 0 capacitance pins over
    eco: after hold repair: setup 21.5 ps (0 endpoints), hold 10.0 ps (0 endpoints), 0 slew and 0 capacitance pins over
    eco: repair added 66 cells, resized 0 and removed 0
    eco: legalization moved 0 cells that existed before repair, with 66276 locked
    eco: 129 nets changed; 0 wires destroyed here, the others by the global router
    eco: wires of 580 more nets destroyed, whose guides cross a changed cell
    eco: repaired database written in 622 s

Electrical repair changed nothing, and no existing cell moved. The flow's constraints time one functional mode, so the
step saw one failing endpoint at -3.7 ps where sign-off saw four, the worst at -7.8 ps in ``func_cmb_off``. The 10 ps
margin covers that difference on this run, but the stage does not time the other modes, which is a weakness of the
stage as it stands.

Route
-----

The route step kept the wires of 66,780 nets and routed 709, in 1 h 29 min at 4 threads with a peak of 26.0 GB, so it
can run beside a run's placement or tree stage but not beside another detailed route. The passes left 1,813, 83, 61
and 34 violations. Of the 34, 27 were spacing between clock nets and the rails at their pins, and 6 were cut spacing on
V5 along one net (``net23923``).

Sign-off
--------

``signoff run signoff/kwango_moe.toml -D variant=eco`` on the ECO variant passed every check but routing::

    FAIL  routing      5 of 6 items passed, 1781 s
            fail rules/Lef58CutSpacingTable/V5: 6 in build/signoff/kwango_moe_eco/routing/violations.txt: net23923 at 57.036 39.216 um, ...
    SIGNOFF FAIL kwango_moe (not signed off): 27 passed; failed: routing

Sign-off's rule check did not report the clock nets' spacing markers of the router. Hold passed in every mode and corner.

.. list-table:: eco-11 against full-11, sign-off
   :header-rows: 1

   * - figure
     - full-11
     - eco-11
   * - hold slack, worst
     - -7.8 ps (func_cmb_off, fast)
     - +4.7 ps (func_cmb_off, fast, ``src_in_data[191]``)
   * - hold slack, func and scan_shift, fast
     - -3.5 ps
     - +8.0 ps
   * - setup slack (func, slow)
     - +21.5 ps
     - +23.0 ps
   * - sign-off's clock skew
     - 71.0 ps
     - 71.4 ps
   * - power, clock network
     - 74.36 mW, 13.37 mW
     - 74.36 mW, 13.37 mW
   * - IR drop, worst rail
     - 1.989%
     - 1.984%
   * - routing rules
     - 0
     - 6 (V5 cut spacing, ``net23923``)

The flow's constraints time one functional mode, so the repair step saw one failing endpoint at -3.7 ps where sign-off
saw four, and the 10 ps margin that it reached there came out as 4.7 ps in ``func_cmb_off``. The own checks were not run
on the ECO variant.

Clock nets kept (eco-11b)
-------------------------

Repair never changes a clock net, so the stage now leaves the wires of every clock net in place (commit ``2c972d3``),
on the guess that the clock markers came from rerouting them. Run ``eco-11b`` repeated the stage with it at 8 threads:
the same 66 cells, 561 nets unrouted by the crossing rule and 2,114 clock nets kept, 690 nets routed in 55 minutes.
The router again left 33 markers: the same 27 clock-net spacing markers with the clock wires untouched, and the same 6
cut-spacing markers on ``net23923``. The guess was wrong. The clock markers stand on wires that the whole run's detailed
route had left clean and that sign-off's rule check passes, so they look like the router's view of fixed clock wires
next to the rails rather than faults, which was not examined further. The cut-spacing markers on ``net23923`` are
real, since sign-off reports them. The setting is kept, because it reroutes fewer nets. Sign-off of ``eco-11b``
gave the same verdict as that of ``eco-11`` (routing alone, the same 6 markers), with hold +4.6 ps and setup +23.0 ps.

Router markers on the tree's root nets (rt1)
--------------------------------------------

The 27 clock markers stand on exactly the 10 nets that carry a non-default rule from the tree stage (``clk``,
``cmb_clk``, ``pclk`` and the first two levels of each tree, ``CTS_NDR_0`` to ``CTS_NDR_2``, double spacing). Read back
from the database, their wires at the cells' pins stand closer to the rails than that rule, which the whole run's
route, laying them out itself, had not flagged. Sign-off's routing check holds such nets to the LEF's spacing, and says
so (``note: nets with a non-default rule were held to the LEF's spacing, not to that rule's``). The cut-spacing
markers of ``net23923`` are the router's own: the net, 40 um from the new hold buffer ``hold23923`` to the existing
``hold18399``, runs on M6 and steps six times between the neighbouring tracks at y 39.184 and 39.248 um, each step
two V5 cuts 64 nm apart, whose 32 nm gap is under the 34 nm of V5's spacing table. The route stopped after its fourth
pass, because earlier the later passes had grown memory to 43 GB while markers stood.

The route step now takes the rule off the wired nets for the route and puts it back after, and runs up to 12 passes
(commit ``2ea43f8``). Run ``rt1`` routed the repaired database of ``eco-11b`` again with it (``ECO_STEP=route``, 8
threads): the passes left 1,804, 62, 31, 6 and 6 markers, and the fifth (stubborn tiles) none, at a peak of 26.3 GB;
53 minutes in all, 14 of them pin access. ``signoff run --only routing -D variant=rt1`` passed (6 of 6 items).

One repair pass a mode (eco-11c)
--------------------------------

The repair step now runs one pass a timing mode, each a session of its own that loads the previous pass's database
with no constraints and reads one set in full: the flow's constraints (slew, capacitance, setup and hold), then hold
with sign-off's ``func_cmb_off``, ``scan_shift`` and ``func`` constraints. A later pass estimates from placement the
nets that earlier passes changed, whose extraction no longer fits their pins; whether ``est::estimate_parasitic_net``
replaced the read SPEF of those nets was not checked apart from the slacks below. Run ``eco-11c`` (variant ``mp1``) is
``make eco`` of commit ``2ea43f8`` on ``full-11`` with sign-off's parasitics (``--only parasitics`` gives the same SPEF
as the whole run, header aside, in 15 minutes at 2 threads)::

    eco: pass 6_0_eco_flow from eco_in with kwango_moe_flow.sdc
    eco: before repair: setup 21.5 ps (0 endpoints), hold -3.7 ps (1 endpoints), 0 slew and 0 capacitance pins over
    eco: after hold repair: setup 21.5 ps (0 endpoints), hold 10.0 ps (0 endpoints), 0 slew and 0 capacitance pins over
    eco: repair added 66 cells, resized 0 and removed 0
    eco: pass 6_0_eco_func_cmb_off from 6_0_eco_flow with kwango_moe_func_cmb_off.sdc
    eco: before repair: setup 49.2 ps (0 endpoints), hold 5.9 ps (0 endpoints), 0 slew and 0 capacitance pins over
    eco: after hold repair: setup 49.2 ps (0 endpoints), hold 10.2 ps (0 endpoints), 0 slew and 0 capacitance pins over
    eco: repair added 64 cells, resized 0 and removed 0
    eco: pass 6_0_eco_scan_shift from 6_0_eco_func_cmb_off with kwango_moe_scan_shift.sdc
    eco: before repair: setup 766.7 ps (0 endpoints), hold 10.8 ps (0 endpoints), 0 slew and 0 capacitance pins over
    eco: pass 6_0_eco_func from 6_0_eco_scan_shift with kwango_moe_func.sdc
    eco: before repair: setup 21.5 ps (0 endpoints), hold 10.0 ps (0 endpoints), 0 slew and 0 capacitance pins over

The first pass repeated ``eco-11b`` to the cell. In ``func_cmb_off`` the port budgets follow the mean arrival of the
always-on registers alone, and the pass found 5.9 ps against the flow's 10.0 ps and added 64 hold buffers. The passes
took 10, 8, 7 and 7 minutes at 4 threads, 3.8 GB each. The route had 1,003 nets without wires (257 changed and 772
whose guides crossed a changed cell, counted over both passes) and kept 66,550; the passes left 2,319, 88, 51, 11 and 11 markers and the fifth none, in 46
minutes at 8 threads with a peak of 26.8 GB.

``signoff run signoff/kwango_moe.toml -D variant=mp1 -j 6`` on the ECO's database, in 33 minutes::

    PASS  routing      6 of 6 items passed, 1323 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  slack        54 of 54 items passed, 580 s
    figures: ... setup_slack_ns=0.022981 hold_slack_ns=0.007877 ... power_mw=74.366 ...
    SIGNOFF PASS kwango_moe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` reads not applicable in a clone that has no copy of the locked limits beside it; the run in the project's own
checkout compares them.

.. list-table:: eco-11c against full-11 and eco-11, sign-off
   :header-rows: 1

   * - figure
     - full-11
     - eco-11
     - eco-11c
   * - hold slack, worst
     - -7.8 ps (func_cmb_off, fast)
     - +4.7 ps (func_cmb_off, fast)
     - +7.9 ps (every mode, fast, ``head_q[41]`` to dispatch SRAM 3's ``wd_in[41]``)
   * - setup slack (func, slow)
     - +21.5 ps
     - +23.0 ps
     - +23.0 ps
   * - port-register skew, clk, slow
     - not read here
     - not read here
     - 27.8 ps (func), 26.1 ps (func_cmb_off)
   * - IR drop, worst rail
     - 1.989%
     - 1.984%
     - 1.984% (VDD), an estimate
   * - power on the peak window
     - 74.36 mW
     - 74.36 mW
     - 74.37 mW, an estimate
   * - routing rules
     - 0
     - 6
     - 0
   * - verdict
     - FAIL (slack)
     - FAIL (routing)
     - PASS

Own checks of eco-11c
---------------------

``scripts/own_checks.sh`` on the ECO's database with its sign-off parasitics:

.. code-block:: text

   clock_tree     FAIL  slow 341.4 ps insertion, 116.5 ps skew; fast 249.2 ps, 96.2 ps (limits 350 and 80)
   clock_supply   PASS
   clamps         PASS  5 of 5 mutants caught
   scan_shift     PASS  11637 of 11637 scan flops on the 16 chains
   fourstate      PASS  1465 s
   vt_share       PASS  SLVT 4.73%
   utilization    FAIL  no 2_floorplan.odb in the variant

The ECO leaves the clock tree as full-11 built it (341.5 and 116.4 ps there). The utilization check failed because
the variant had no floorplan database; the stage now copies it from the source run (commit ``2ea43f8``, after
``eco-11c`` started). Run on ``full-11``'s floorplan, which is the same, it reads 50.4% against 54 +- 3% (FAIL, the
pending row). With ``macro_mw.fakeregfile_64x64 = -1.70`` on this database, ``signoff run --only power`` refused the
configuration again (``must be a macro of the layout, with a power above zero``), so the SRAM power row stays a tool
row.

Hand-off views of eco-11c
-------------------------

``make handoff -j2 FLOW_VARIANT=mp1 SIGNOFF_OUT=build/signoff/mp1 HANDOFF_OUT=build/handoff_mp1 NUM_CORES=2`` built
every view from the ECO's database and read each back in 16 minutes:

.. code-block:: text

   ok    func_fast: worst hold slack 7.88 ps against sign-off's 7.88 ps (difference +0.00, tolerance 1.0)
   ok    func_cmb_off_fast: worst hold slack 7.88 ps against sign-off's 7.88 ps (difference +0.00, tolerance 1.0)
   handoff check: 320 passed, 0 failed

Whole make signoff from a clean checkout (full-12)
---------------------------------------------------

Run ``full-12`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit ``2ea43f8``, started at 12:02 beside the
route of ``eco-11c``, its sign-off and a CI run. The flow reached the GDS of ``base`` in 2 h 36 min and repeated
``full-11`` to the wire (the same synthesized netlist, 469,305 um of wire and 714,007 vias after detailed routing).
Sign-off's extraction (``--only parasitics``) took 5 minutes. The ECO passes took 10, 8, 7 and 8 minutes and repeated
those of ``eco-11c`` (66 cells on the flow's constraints, 64 in ``func_cmb_off``, none in the other two). The route
routed the same 1,003 nets with no marker left in 54 minutes at a peak of 27.1 GB, and the stage's final report and
GDS followed at 16:13.

The whole sign-off of the ECO's database, in the make's own ``build/signoff/kwango_moe``, gave the figures of
``eco-11c`` to the last digit::

    figures: ... wire_length_um=4.6952e+05 power_mw=74.366 period_ns=1.176 setup_slack_ns=0.022981 hold_slack_ns=0.007877 ...
    SIGNOFF PASS kwango_moe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there because the clone has no copy of the locked limits beside it. The own checks on the
same database:

.. code-block:: text

   clock_tree     FAIL  slow 341.4 ps insertion, 116.5 ps skew; fast 249.2 ps, 96.2 ps (limits 350 and 80)
   clock_supply   PASS
   clamps         PASS
   scan_shift     PASS
   fourstate      PASS  1521 s
   vt_share       PASS
   utilization    FAIL  50.4% at the floorplan against 54 +- 3%; 55.2% final

The two misses are the pending rows, so ``make signoff`` exits with an error after the sign-off passes. The run took
5 h 15 min in all with other work beside it.


What is open
------------

* Clock skew: 116.5 ps slow and 96.2 ps fast as the check measures it (latest late arrival against earliest early
  one, with the 5% derate), 78.5 ps and 71.9 ps as a same-corner spread without it (pending row).
* The hold margin of 10 ps in each pass came out as 7.9 ps at sign-off, at an SRAM data pin where the passes read at
  least 10 ps. The path's wires were not compared between the passes' view and sign-off's extraction.
* The integration notes' tables still give the release tree of ``full-7``.
