Release run full-9, and the clean rebuild full-8
================================================

Two runs rebuilt the block from a fresh clone with one command each, ``make signoff NUM_CORES=8``, which runs the
flow to GDS, the whole sign-off run and ``scripts/own_checks.sh``:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - sign-off
     - own checks failed
   * - ``full-8``
     - ``4f7fa76``
     - 108 min
     - SIGNOFF PASS, 28 checks
     - clock_tree, utilization, fourstate (that commit's criterion)
   * - ``full-9`` (release)
     - ``0c079d6``
     - 111 min
     - SIGNOFF PASS, 28 checks
     - clock_tree, utilization

Between the two commits only the four-state criterion, the hand-off scripts and the records changed. Every stage
of both runs wrote the same database (the flow's logs give equal hashes from synthesis to the final report, the
global-route stage's guides aside), and both equal run ``full-7``'s figures. Inside a clone the project's lock is
out of reach, so ``lock`` reads not applicable there. The whole sign-off run was made once more from the project's
own tree on ``full-9``'s database with ``--release``, which adds the lock (see below).

The tag ``v1.0`` adds the run records, the documents and the leaf balance of the clock tree, which is switched off
(``KW_CLOCK_BALANCE ?= 0``). With it off, the tree stage of the tagged commit wrote the same database as the
release run's (hash ``f86c0cc7`` of ``4_1_cts.odb``, run ``tagchk`` on ``full-8``'s placement), and no later stage
changed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kwango_moe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Release run full-9 (sign-off's figures)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func, slow)
     - +32.2 ps
   * - hold slack, worst (func and scan_shift, fast)
     - +0.4 ps
   * - clock skew and port-register skew (sign-off)
     - 79.9 ps, 27.6 ps
   * - static IR drop, worst rail (VDD)
     - 1.995% (13.97 mV), an estimate (typical-only SRAM views)
   * - power in the workload's peak window
     - 74.22 mW (clock 13.17, SRAMs 46.68, leakage 1.47), an estimate
   * - cells at synthesis, placed logic cells
     - 51,330, 67,007
   * - final utilization
     - 55.3%
   * - router violations, DRC violations
     - 0, 0

The same database, judged from the project's own tree with ``signoff run signoff/kwango_moe.toml --release -D
variant=full9``, where the lock is in reach:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS kwango_moe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

.. code-block:: text

   clock_tree     FAIL  clock_tree_check: FAIL
   clock_supply   PASS  clock_supply_check: PASS
   clamps         PASS  check_clamps: PASS
   scan_shift     PASS  scan_shift_sim: PASS
   fourstate      PASS  fourstate_sim: PASS
   vt_share       PASS  vt_share: PASS
   utilization    FAIL  utilization: FAIL

.. code-block:: text

   clock_tree_check: slow: insertion delay 345.2 ps at u_cmb/g_bank[1].u_acc_bank.entry_sum[0][87]$_DFFE_PP_/CLK (limit 350)
   clock_tree_check: slow: skew 125.6 ps, earliest u_cmb/g_bank[1].u_acc_bank.write_pipe_valid[1]$_SDFF_PP0_/CLK at 219.6 ps (limit 80)
   clock_tree_check: fast: insertion delay 247.8 ps (limit 350)
   clock_tree_check: fast: skew 99.3 ps (limit 80)
   utilization: all 50.4% (target 54 +- 3) OUTSIDE

The clock skew and the starting utilization stay in ``signoff/pending`` with their causes. The tree's three
attempts are in the clock skew record.

Exit criteria on the release database
-------------------------------------

The clamp check found every net that leaves the region clamped, and failed on each of its five mutants:

.. code-block:: text

   check_clamps: from_odb.v: 278 boundary nets, 278 clamps, 0 repeaters, 0 unclamped
   check_clamps: mutant bypass: FAIL as it must, UNCLAMPED u_cmb/_40753_.Y (net done_tag[0]) reaches _11174_.B (AND3x1_ASAP7_75t_L) via _11173_
   check_clamps: mutant second register: FAIL as it must, PROBLEM clamps are held by different registers
   check_clamps: self-test: 5 of 5 mutants caught
   check_clamps: PASS

The four-state run forces the region unknown while its rail is off, deposits X into every region flop, gate latch
and SRAM output at power-up, then runs the power-up handshake, the region's reset and one combined chunk, compared
with the reference model:

.. code-block:: text

   fourstate: rail on at cycle 1094, X deposited in 9528 flops, 958 gate latches and 6 SRAMs
   fourstate:   unknown after the release: 9528 of 9528 flop outputs, 832 of 832 SRAM output bits
   fourstate:   357 of 958 clock gate latches known, 0 of them not following a known enable
   fourstate: PASS
   fourstate_sim: self-test PASS (the open clamp was caught)
   fourstate_sim: self-test PASS (the flop known before the region clock was caught)
   fourstate_sim: PASS

The 357 known latches are transparent while the region clock is low and show enables from always-on logic (the
return front end's push, the parser's record valid and the region reset register), so they hold no state. Before
this criterion the run counted them as known state and failed on ``full-7``.

Hand-off views
--------------

``make handoff -j2 FLOW_VARIANT=base SIGNOFF_OUT=build/signoff/kwango_moe NUM_CORES=2`` in the release clone built
every view from the release database and read each back:

.. code-block:: text

   ok    func_fast: worst hold slack 0.44 ps against sign-off's 0.44 ps (difference +0.00, tolerance 1.0)
   handoff check: 320 passed, 0 failed

Not run or left open
--------------------

The ECO stage was not used on this database. The four-state case powers the region up once and never down again,
so a flop that the X deposit missed could not show. The timing views of the SRAMs are typical only, so slack at
their pins, power and IR drop are estimates.
