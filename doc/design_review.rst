Kwango-MoE design review
========================

The plan was read against the requirements by reviewers who had no part in it, each looking for one kind of fault:
ordinary operation, limits and mode changes, and budgets. A second reading of the plan added four cases (R2-1 to R2-4), and the first floorplan estimate one more (DR13).
A fourth reading, of the gated clock plan alone against the requirements, added R4-1 to R4-19.
Each row gives the failing case, its severity, the change made, and the test or run that covers it. A test named here
is a run of the top-level testbench (``+test=NAME``) or a run of the flow, and the Coverage column says where a test
does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - coverage
   * - DR1
     - The macro has no write mask, so a row is written whole four cycles after its read. Returns E1 f0, E1 f1, E5 f0 of
       one tag make E5 read row (tag, 0) before E1's write lands, while the output register holds another row's sum.
     - high
     - Each bank keeps every row in flight until its write lands, and the first add stage takes the newest matching sum.
     - ``+test=forward`` (every spacing from 0 to 8 return slots and a random interleave), the accumulator pipeline
       model in the model check
   * - DR2
     - Return credits are granted again at every power-up, so the crossbar ends up holding twice the buffer depth.
     - high
     - The always-on front end grants the depth once after ``rst_n`` and credits every return it drops while the side is
       not on.
     - ``+test=power`` (three power cycles, a full-rate return burst after each, returns while off)
   * - DR3
     - Power-up goes ahead on a stale regulator acknowledge after ``rst_n`` alone or a quick power cycle.
     - high
     - Four-phase handshake. Off only after the acknowledge falls, request raised only while it is low, state 6 after
       ``rst_n``.
     - ``+test=power`` with a late-falling acknowledge, ``+test=resets``
   * - DR4
     - Outputs of a copy sent while the side was off return after power-up and are summed into a new use of the tag.
     - high
     - ``xbar_tx_combine`` on every copy, echoed on ``xbar_rx_combine``. Returns with the bit low are dropped and counted.
     - ``+test=power`` (returns held in the crossbar across a power-up and a reuse of the tag)
   * - DR5
     - A token with an empty bitmap never frees its slot and, with the side on, returns the previous use's sums.
     - high
     - The slot is freed when the eighth flit is written. A row with no return reads as zero.
     - ``+test=errors``, ``+test=dispatch``
   * - DR6
     - With 50 um bump pitch over about 150 by 225 um, VDD gets two or three bumps and the static drop exceeds 2.4%.
     - high
     - Outline aligned to the bump grid, M8 and M9 straps as wide as the pads, and a static IR estimate on the floorplan
       before the bump map is frozen.
     - the IR estimate in the power plan (it missed on VDD, see DR13), then the sign-off ``ir`` check on every rail
       (not run yet)
   * - DR7
     - A header accepted in the last cycle before power-down has its record in flight while the region reports idle.
     - medium
     - Idle also needs no record in flight and every always-on busy bit clear. The busy bits are cleared at power-down.
     - ``+test=power`` (power-down requested in every cycle around a header)
   * - DR8
     - ``rst_n`` alone during an APB write leaves ``apb_pready`` low and repeats the write afterwards.
     - medium
     - The APB slave completes every access at once with ``apb_pslverr`` while the ``clk`` domain is in reset, and the
       register file acts only on a request that it has seen low since its reset.
     - ``+test=resets`` (each reset in each cycle of an APB write)
   * - DR9
     - Cut-through that waits for eight credits falls back to the buffer and halves the top-1 rate.
     - medium
     - Each flit takes its own credit. ``src_in`` and the buffer write stop at zero credits. The next header is taken
       in directly after the previous token's last flit, so top-1 tokens take 9 cycles while no tag is combine busy
       (10 while one is, which stays a known weakness).
     - ``+test=dispatch`` (credit round trip at its largest, top-1 at 8.97 cycles a token), ``+test=workload``
   * - DR10
     - Averaged over the whole workload, the always-on power is about half its peak, and dispatch cannot stay at one
       flit a cycle with the side on.
     - medium
     - The workload prints the window in which dispatch and lanes are both saturated. Dispatch rate is measured in bursts.
     - ``+test=workload`` (figures ``peak_start_ns`` and ``peak_end_ns``), the sign-off ``power`` and ``ir`` checks
       (not run yet)
   * - DR11
     - The formatter steals read slots before a chunk is finished, and a chunk counted on arrivals can be read before
       its last write lands.
     - low
     - A row is finished when its final write has landed, and the formatter reads finished rows into the chunk's
       queue slot.
     - ``+test=forward`` (a row read right after its final update), ``+test=workload`` (return rate)
   * - DR12
     - Paths launched from an SRAM have about 740 ps, not 900.
     - low
     - The add is split unevenly, and SRAM clock pins are hung early on the register tree.
     - placed timing at the slow corner (runs table)
   * - R2-1
     - Copies of a token accepted with the side off leave with ``xbar_tx_combine`` high once the side has come on, and
       their late returns are summed into a new use of the tag.
     - high
     - The combine state is latched with the header and used for every flit of every copy of the token.
     - ``+test=power``
   * - R2-2
     - Returns from before ``rst_n``, from experts on other ports, are summed into new tokens after the reset.
     - high
     - The interface requires the crossbar port, which shares ``rst_n``, to discard returns of copies sent before it.
       The block cannot tell such a return from a new one.
     - ``+test=resets`` with experts that are not reset
   * - R2-3
     - Scan shifting drives ``pmu_cmb_req`` from scan data, so the rail can be off while the region's chains shift
       through open clamps.
     - high
     - ``pmu_cmb_req`` is forced high by ``scan_mode`` after its register, and the test program waits for the
       acknowledge before shifting.
     - ``+test=scan``, and the scan shift simulation of the netlist (not run yet)
   * - R2-4
     - A token with no expected returns never finishes under the rule that a row finishes when its final write lands.
     - high
     - A token whose expected count is zero has all eight rows finished at once. An empty bitmap returns zero data with
       normal status, and more than four bits zero data with the error bit.
     - ``+test=errors``, the message model in the model check
   * - DR13
     - The always-on columns are fed with VDD only from the band's bumps, about 140 um below their far ends. With the
       load of the first synthesized netlist, the static IR estimate on the first floorplan read 5.11% on VDD against
       2.4%.
     - high
     - The die grows to 150 by 250 um (3 by 5 bump sites). The west and east sites of the second row from the top become
       VDD feeds, joined to the columns by M8 and M9 straps only. VDD_CMB still enters only over its region.
     - the IR estimate of the power plan on the placed floorplan, then the sign-off ``ir`` check (not run yet)
   * - R3-1
     - With a clock gate inferred for each group of four or more registers (158 in the netlist), the tree builder gave
       each gated net a tree of its own and balanced them against the free branches only by delay buffers at their
       roots. The first trial tree (run ``cts-trial``, placement estimates) reached 966 ps of insertion delay and
       461 ps of skew at the slow corner, against 350 and 80 ps, and hold repair inserted 7,971 buffers.
     - high
     - Restated after the fourth review. Gates are inferred again for groups of 8 or more registers (148 gates over
       65.7% of the flops, 51,740 cells against 68,268 without gates). The tree is built over every register as if
       none were gated, and each gate is copied at every leaf that holds its registers, with a pad buffer for the
       free registers of each leaf (floorplan document, Clock gates). Without gates the enables had cost about 16,500
       cells. The first no-gate decision rested on a trial with no balanced levels, an LVT tree and placement
       estimates.
     - runs ``cts-x1`` to ``cts-x13`` (runs table), and the clock tree check of run ``full-5``
   * - R4-1
     - An SRAM clock pin whose nearest leaf cell is a gate copy would get a twin of that gate. If the twin kept the
       gate's enable, the SRAM would miss every edge in which an unrelated register group is idle.
     - high
     - Not the case in the flow: the SRAM buffer is a plain buffer driven from the leaf net of the nearest pad buffer.
       Gate outputs are never leaves in that search, which follows buffers only. The floorplan document now says so.
     - sign-off ``equiv`` and ``gatesim`` on the routed netlist, which reads and writes every SRAM
   * - R4-2
     - The SRAM buffer could be hung on a leaf of the other supply region's tree, so that a dispatch SRAM beside the
       region gate would be clocked from ``cmb_clk`` and stop in ``func_cmb_off``.
     - high
     - Not the case in the flow: the search runs only below the clock net that the pin had before the tree was built
       (``clk`` for the dispatch SRAMs, ``cmb_clk`` for the region's). The floorplan document now says so.
     - sign-off ``func_cmb_off`` mode and ``scripts/check_clamps.py`` on the routed database
   * - R4-3
     - If the ``scan_en`` tree assigned a sink to a region by place, the region gate's test enable could be driven from
       a VDD_CMB buffer and float while the region is off.
     - medium
     - The tree script assigns each sink by its own group (``CMB`` or not), and the region gate is outside the group.
     - ``scripts/check_clamps.py`` (every net leaving the region clamped) and ``scripts/clock_supply_check.py`` on the
       routed database
   * - R4-4
     - The plan took the region gate off the clock and did not say where it is joined again.
     - low
     - ``clock_trunk.tcl`` joins it to the root buffer at the pin, before the chains are stitched again. The floorplan
       document now says so. Gate copies are made only of inferred gates.
     - ``scripts/clock_supply_check.py`` and the clock tree check, whose paths to the region pass the gate
   * - R4-5
     - The plan did not say whether ``scan_mode`` releases the clamps of ``scan_out_cmb`` or that scan needs VDD_CMB.
     - medium
     - The RTL opens the clamp enable, the region reset and the region clock gate while ``scan_mode`` and the
       ``pmu_cmb_ack`` pin are both 1 (specification, Clamps and crossings). The integration notes state that scan
       shift needs the region powered.
     - ``scripts/scan_shift_sim.sh`` through all 16 chains, and ``+test=scan``
   * - R4-6
     - Yosys ``clockgate`` removes a flop's enable and keeps its synchronous reset. A flop whose reset has priority
       over its enable would then reset only while enabled.
     - high
     - In this netlist the gated flops are 7,205 without a reset and 452 whose enable has priority over the reset
       (``$_SDFFCE_``). No flop with reset over enable is gated, and on the small case
       ``tests/cases/clock_gate_reset_priority.v`` Yosys's ``clockgate`` leaves such flops ungated. The synthesis
       script now counts the ``$_SDFFE_`` flops before and after ``clockgate`` (1,159 in this netlist, none gated) and stops if the count changes; with
       their enables stripped after ``clockgate`` (``dffunmap -ce-only``) the small case stops it.
     - sign-off ``equiv`` and ``rtl`` on the gated netlist, and the four-state simulation from an unknown region state
       through power-up and reset
   * - R4-7
     - OpenSTA passes no clock through a gate whose enable or test enable is held at 1, so in ``scan_shift`` the
       registers behind the gates could go untimed.
     - high
     - Sign-off times them: it reads its own copies of the sequential Liberty files without that condition, and its
       ``scan_shift`` mode times as many hold endpoints as ``func``. The flow leaves ``scan_en`` and ``scan_mode`` free,
       so its repair sees every shift path. The hand-off views read the same Liberty copies.
     - sign-off ``slack`` items of ``scan_shift`` at both corners
   * - R4-8
     - The budget at global route (run ``cts-x12``) reached 376 ps at registers and 383 ps at an SRAM, above the
       specification's 350 ps.
     - high
     - Run ``full-5`` measured 368 ps at the 99th percentile of the registers and 397 ps at dispatch SRAM 1 at global
       route. The SRAM buffers are now ``BUFx16f`` (43 ps into the pin with a ``BUFx4f``). Open until extracted
       parasitics show the limit met.
     - ``scripts/clock_tree_check.py`` with sign-off's parasitics at both corners
   * - R4-9
     - Copies and pad buffers are of one size whatever their load, so the last stage spreads the arrivals.
     - medium
     - Open. Copies drive at most one leaf's registers, and pad buffers are ``BUFx4f``. Sizing them by load is not done.
     - the clock tree check, within and across leaves
   * - R4-10
     - The always-on side is balanced on mean arrivals with placement estimates at the tree stage.
     - medium
     - Open. Run ``full-5`` at global route gave means of 333 ps always-on and 329 ps in the region, 4 ps apart, with
       three delay buffers.
     - the clock tree check at both corners, and sign-off's port register skew
   * - R4-11
     - SRAM clock pins are not in the clock budget.
     - medium
     - The budget table now covers them, and the clock tree check measures all ten.
     - ``scripts/clock_tree_check.py``
   * - R4-12
     - An always-on clock or enable cell could land in the region and take VDD_CMB.
     - medium
     - The region is an exclusive ``dbRegion``, and before every detailed placement the flow moves any cell that is not
       a member out of it. The supply check counts the clock cells of both sides.
     - ``scripts/clock_supply_check.py`` and ``scripts/check_clamps.py`` on the routed database
   * - R4-13
     - A copy captures its enable one leaf stage before its registers, and one enable now drives every copy of its
       gate.
     - low
     - Timed by the flow and sign-off against each copy's own clock arrival. Run ``full-5`` met setup after the tree
       with +24.4 ps (placement estimate).
     - sign-off setup in every mode and corner
   * - R4-14
     - Copies at every leaf cost more area than the width of 8 assumed.
     - low
     - Run ``full-5`` made 1,073 copies of the 148 gates (332 um2 at 0.31 um2 each) against about 7,600 enable
       multiplexers saved. Clustering registers by gate before the tree is built is not done.
     - the copy count in the tree stage log
   * - R4-15
     - The plan gives no cell count, utilization or SLVT share after the tree and hold repair.
     - medium
     - Given in the run record of run ``full-5``: 12,989 hold cells after the tree stage, most of them on functional
       paths.
     - sign-off ``size`` and ``placement``, ``scripts/utilization.py`` and ``scripts/vt_share.py``
   * - R4-16
     - The plan gives no clock power, gated or not.
     - low
     - The run record gives sign-off's clock power in the workload's peak window for runs ``full-4`` (no gates) and
       ``full-5``.
     - sign-off ``power``
   * - R4-17
     - The Scan section counted 11,321 registers against 11,648 elsewhere.
     - low
     - Recounted from run ``full-5``: 11,637 scan flops after the RTL change of the freeze section.
     - ``flow/scripts/scan_restitch.tcl``, which stops the flow on a flop left out
   * - R4-18
     - The scan and enable tree figures came from a copy of run ``full-3``.
     - medium
     - Run ``full-5`` built both on the changed tree: worst enable slew 189 ps, 1,849 leaf changes along the chains.
     - sign-off ``electrical``, and ``scripts/scan_shift_sim.sh`` on the routed netlist
   * - R4-19
     - The change of ``scan_en`` at the end of shift is timed nowhere.
     - low
     - Open. The integration notes are to give the enable tree's latency and the idle cycles after a change of
       ``scan_en``.
     - a latency report of the enable tree on the routed database
