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

The route step kept the wires of 66,780 nets and routed 709. At 4 threads it held 23.5 to 24.0 GB, so it can run beside
a run's placement or tree stage but not beside another detailed route. Its first pass took about 30 minutes over the
whole block and left 1,813 violations; the second pass stood at 1,293 halfway through. The stage stops after four
passes (``ECO_ROUTE_END_ITER``). The route was still running when these figures were recorded, so ``eco-11`` has no
violation count after routing and no sign-off verdict. On run ``full-3`` the same stage left 45 router markers.

What is open
------------

* The route has to end clean. Where the passes leave violations, the nets around them can be rerouted with
  ``ECO_STEP=route`` and more passes, at the same memory.
* The repair step should time each sign-off mode, ``func_cmb_off`` and ``scan_shift`` too, before the margin can be
  relied on.
* ``make signoff-eco`` chains the stage with a whole sign-off of the ECO variant and the own checks on it. It has not
  yet run from end to end.
