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

What is open
------------

* The route has to end clean. ``net23923``'s vias, and any marker that eco-11b leaves, need a look at the layout;
  ``ECO_STEP=route`` routes listed nets again with more passes, at the same memory.
* The repair step should time each sign-off mode, ``func_cmb_off`` and ``scan_shift`` too, so that its margin holds in
  every mode.
* ``make signoff-eco`` chains the stage with a whole sign-off of the ECO variant and the own checks on it. It has not
  yet run from end to end.
