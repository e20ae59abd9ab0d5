Kwango-MoE integration notes
============================

The switch top places 32 copies of ``kwango_moe``, one for each accelerator port. Each copy is a flat hard macro of
150 x 250 um with its own bumps, three supplies and two clocks. The source links enter and leave on the west edge, the
crossbar links on the east edge, and APB, power, test, clocks and resets on the south edge. You receive the block as
the views listed under Views, which ``make handoff`` builds from the routed database and reads back before you get
them.

Every figure below comes from run ``full-12``, release 1.1. It is the ECO database that
``make signoff`` writes at commit ``2ea43f8``. The flow builds the clock tree with one level of sink clustering and an
``ICGx8DC`` region gate. Its last stage repairs hold on sign-off's extracted parasitics, one pass for each timing mode,
and routes again only the nets that the repair changed or crossed. The whole sign-off of that database with
``--release`` gives SIGNOFF PASS with 29 checks, and ``make handoff`` built the views from its output and read them
back. The block is still not signed off against its specification, because two of the project's own checks miss:
clock skew and starting utilization. Figures that rest on the SRAMs' typical-only views are marked as estimates.

Placing the block
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 150 x 250 um, origin at the lower left corner, a whole number of 50 um bump sites in each direction
   * - orientation
     - R0. The views were checked in R0 only.
   * - obstructions
     - M1 to M9 over the whole outline. Route nothing across the block.
   * - signal pins
     - on the die edge, M4 on the west and east edges, M5 on the south edge
   * - supply pins
     - VDD, VDD_CMB and VSS on M9 straps, reached only through the block's own bumps

Place every copy so that its origin lies on the top's 50 um bump grid, because the bump sites are part of the block.

.. list-table:: Pin spans, run ``full-12`` (pin centres, um from the origin)
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span
   * - ``src_in_*``
     - west
     - M4
     - y 18.1 to 58.4
   * - ``src_out_*``
     - west
     - M4
     - y 124.9 to 166.4
   * - ``xbar_tx_*``
     - east
     - M4
     - y 18.0 to 58.4
   * - ``xbar_rx_*``
     - east
     - M4
     - y 124.3 to 166.2
   * - ``apb_*``, ``pclk``, ``prst_n``
     - south
     - M5
     - x 61.3 to 73.0
   * - ``clk``
     - south
     - M5
     - x 74.0
   * - ``rst_n``, ``irq``, ``pmu_cmb_req``, ``pmu_cmb_ack``, ``scan_*``
     - south
     - M5
     - x 77.5 to 81.0

Clocks
------

``clk`` enters at x = 74.0 um on the south edge and feeds both regions and all ten SRAMs. ``pclk`` clocks only the APB
slave and is asynchronous to ``clk``. Every port is registered at the block edge, and the port budgets below count
from the mean clock arrival at the block's registers, not from the ``clk`` pin. Balance the top's clock so that its
registers on these interfaces see their edge at the same time as that mean arrival. The timing models carry the
insertion delay inside their arcs, so a top timed with them sees it without further setting.

.. list-table:: Clock arrival inside the block, run ``full-12`` (ps after the edge at the pin)
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - ``clk``: mean arrival at the registers, with the combine side on (the port budgets' reference)
     - 272.3
     - 194.5
   * - ``clk``: mean arrival at the registers that run with the combine side off
     - 268.2
     - 188.8
   * - ``clk``: latest sink, SRAM clock pins included (``scripts/clock_tree_check.py``)
     - 341.4
     - 249.2
   * - ``clk``: skew over registers and SRAM clock pins, latest late arrival against earliest early arrival with
       a 5% derate
     - 116.5
     - 96.2
   * - ``clk``: spread of the late arrivals over the same pins, without derate
     - 78.5
     - 71.9
   * - ``pclk``: mean arrival at the registers
     - 83.9
     - 52.9

The specification asks for at most 350 ps of insertion delay and 80 ps of skew. Run ``full-12`` meets the insertion
delay. Its skew misses 80 ps when the derate is counted and is within it when it is not, and the specification does
not say which reading applies. The project's own check keeps the stricter one, so the skew stays open. When the
combine side is off, the mean arrival is 4.1 ps earlier at the slow corner and 5.7 ps earlier at the fast corner.

Hold inside the block has 7.9 ps of margin at the fast corner in every mode (run ``full-12``), against 0.4 ps in
release 1.0. The worst hold path ends at a data pin of a dispatch SRAM, so that figure is an estimate. Between
registers the worst is 11.6 ps. Timed flat inside a top, with the neighbours' parasitics and the top's clock, a
block's internal hold can read a few picoseconds worse than alone. The margin is meant to absorb that, but the block
has not been timed flat inside a top, so time hold flat at the top before you rely on the models for it.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival above, with a load of 5 fF and a
``BUFx2_ASAP7_75t_R`` driving each input. Every minimum is 0 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - maximum input and output delay
   * - source links
     - ``src_in_*``, ``src_out_*``
     - ``clk``
     - 530 ps
   * - crossbar links
     - ``xbar_tx_*``, ``xbar_rx_*``
     - ``clk``
     - 470 ps
   * - interrupt and regulator request
     - ``irq``, ``pmu_cmb_req``
     - ``clk``
     - 470 ps
   * - APB
     - ``apb_*``
     - ``pclk``
     - 5 ns
   * - scan in the functional modes
     - ``scan_*`` (bit 15 on ``pclk``)
     - ``clk``, ``pclk``
     - 470 ps
   * - every port in scan shift
     - all
     - ``clk`` and ``pclk`` at 10 ns
     - 4 ns
   * - asynchronous inputs
     - ``rst_n``, ``prst_n``, ``pmu_cmb_ack``
     - none
     - 1,176 ps to the first synchronizer stage, no hold requirement

Seen at the ``clk`` pin, the timing models give the following worst arcs for a top that times them with an ideal
clock at the pin. Inputs must be held for a long time after the edge because the block's registers are clocked one
insertion delay after it.

.. list-table:: Worst model arcs of mode ``func``, run ``full-12`` (ps; clock-to-output at 5 fF)
   :header-rows: 1

   * - interface
     - setup, slow
     - hold, slow
     - clock-to-output, slow
     - setup, fast
     - hold, fast
     - clock-to-output, fast
   * - ``src_in_*``
     - 168.1
     - 222.3
     - 412.7
     - 66.5
     - 157.7
     - 259.6
   * - ``src_out_*``
     - 237.1
     - 144.8
     - 489.8
     - 89.6
     - 131.9
     - 307.9
   * - ``xbar_tx_*``
     - -84.9
     - 136.5
     - 504.7
     - -102.7
     - 131.2
     - 327.3
   * - ``xbar_rx_*``
     - 61.8
     - 158.1
     - 398.2
     - 5.9
     - 131.8
     - 262.1
   * - ``irq``, ``pmu_cmb_req``
     -
     -
     - 406.3
     -
     -
     - 265.1
   * - ``apb_*`` (``pclk``)
     - 190.4
     - -0.7
     - 198.4
     - 94.0
     - 11.1
     - 112.3

The models of mode ``func_cmb_off`` give the same figures, except a setup of 165.1 ps at the slow corner and 60.4 ps
at the fast corner at ``src_in_*``.
These arcs include the SRAM paths behind the ports, so they are estimates.

Supplies, bumps and IR drop
---------------------------

.. list-table::
   :header-rows: 1

   * - supply
     - feeds
     - bumps
     - peak load, run ``full-12``, estimates
   * - VDD
     - the always-on band along the south edge and the two columns
     - 3 (A2, D1, D3)
     - 25.7 mA
   * - VDD_CMB
     - the combine region, switched by the board regulator
     - 5 (B2, C1, C3, D2, E2), all over the region
     - 80.5 mA
   * - VSS
     - both, joined in metal inside the block
     - 7 (A1, A3, B1, B3, C2, E1, E3)
     - 106.2 mA

The bump map (``bump_map.csv``) gives each site's name, centre, net and pad width (16 um) on the 50 um grid. Rows A
to E run from south to north and columns 1 to 3 from west to east. Connect each bump to its own net only. VDD_CMB
must not be tied to VDD anywhere in the top or the package.

The specification's limit is a static drop of 3% of the supply at 1.25 times peak load on each rail, which is 2.4% at
peak load. The block is signed against the whole of it, so it leaves nothing for the package and the top, whose drops
add to its own. If the top needs a share, agree it and give the block the rest as its limit before the block is
signed off. With the figures below, the block's worst rail (VDD) reaches 2.48% at 1.25 times peak load, which would
leave 0.52 points.

.. list-table:: Static drop at peak load (74.37 mW at the typical corner, 0.70 V), run ``full-12``, estimates
   :header-rows: 1

   * - rail
     - worst drop
     - of the supply
     - at
     - map
   * - VDD
     - 13.89 mV
     - 1.98%
     - (94.6, 58.6) um
     - sign-off
   * - VDD_CMB
     - 12.60 mV
     - 1.80%
     - (133.5, 203.8) um
     - sign-off
   * - VSS
     - 11.62 mV
     - 1.66%
     - (94.6, 197.1) um
     - sign-off

``make handoff`` also solves all three rails itself with OpenROAD's ``analyze_power_grid``, fed from the bump pads of
the bump map, with each instance's power from sign-off's peak window and the SRAMs at the specification's power. It
takes sign-off's map for a rail where sign-off wrote one, which on run ``full-12`` is every rail. The own analysis read
13.56, 12.29 and 11.24 mV, 0.3 to 0.4 mV below sign-off, because it feeds each pad over all its M9 nodes rather than
at a few points. Every supply pin of run ``full-12`` is reached by the grid.

Power-up and power-down
-----------------------

The board regulator switches VDD_CMB at the bumps, following a four-phase handshake on ``pmu_cmb_req`` (a registered
output on ``clk``) and ``pmu_cmb_ack`` (an asynchronous input, synchronized in two ``clk`` stages). The block's
controller and its states are described in the specification (Power sequences). The regulator must:

* raise ``pmu_cmb_ack`` only once VDD_CMB is within its limits after ``pmu_cmb_req`` has risen;
* keep VDD_CMB within its limits for as long as ``pmu_cmb_ack`` is high;
* cut VDD_CMB only after ``pmu_cmb_req`` has fallen, and then lower ``pmu_cmb_ack``;
* drive ``pmu_cmb_ack`` from a register or another glitch-free source.

To power up, software sets ``CTRL.CMB_ON_REQ``. The block raises ``pmu_cmb_req`` only while it sees the acknowledge
low, waits for it to rise, runs the region's clock with the region in reset, releases the reset and then the clamps.
To power down, software clears the request. The block drains the region, sets the clamps, resets the region, stops its
clock and lowers ``pmu_cmb_req``, and counts the side as off only once it sees the acknowledge low. After ``rst_n``
the block waits for the acknowledge to be low before it accepts a request, so a regulator that still holds it high
delays the next power-up rather than skipping it. While VDD_CMB is off, every net leaving the region is clamped to its
inactive level by gates on VDD.

Resets
------

Both resets are synchronized on entry and every register resets synchronously, so both clocks must run while a reset
is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - note
   * - ``rst_n``
     - 80 ns, and at least 16 ``clk`` cycles
     - share it with the crossbar port and the link layer of the same accelerator port, so that both ends of every
       credit link restart together
   * - ``prst_n``
     - 40 ns (4 ``pclk`` cycles)
     - resets the APB slave alone

After ``rst_n`` the crossbar port must discard every return that answers a copy sent before the reset, because the
block cannot tell it from a return of a new use of the same tag. The interface document (Clocks and resets) says what
each reset does alone.

Clock-domain crossings
----------------------

Every crossing between ``clk`` and ``pclk``, and every asynchronous input, passes a two-stage ``kw_sync`` of plain
flops.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - synchronizer
   * - engine reset
     - ``rst_n``
     - ``clk``
     - ``u_rst_sync``
   * - APB reset
     - ``prst_n``
     - ``pclk``
     - ``u_prst_sync``
   * - engine reset state
     - ``clk``
     - ``pclk``
     - ``u_apb.u_core_sync``
   * - regulator acknowledge
     - ``pmu_cmb_ack``
     - ``clk``
     - ``u_pwr_ctrl.u_ack_sync``
   * - APB request, with address, write flag and write data held
     - ``pclk``
     - ``clk``
     - ``u_regs.u_req_sync``
   * - APB acknowledge, with read data and error flag held
     - ``clk``
     - ``pclk``
     - ``u_apb.u_ack_sync``

The held words are taken only while the synchronized request or acknowledge is high. The constraints bound each
crossing and each asynchronous input to one ``clk`` period, with no hold check. Drive ``rst_n``, ``prst_n`` and
``pmu_cmb_ack`` from a register or another glitch-free source, because a synchronizer takes any pulse that spans a
clock edge.

Scan
----

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Bits 0 to 11 are chains of the combine region on
``clk``, bits 12 to 14 always-on chains on ``clk`` and bit 15 the always-on chain on ``pclk``. The floorplan document
(Scan) gives their lengths. The region's chains leave the region through its clamps. Test a copy as follows:

#. Set ``scan_mode``. It forces ``pmu_cmb_req`` high, whatever state the power controller is in.
#. Wait until the regulator has raised ``pmu_cmb_ack``, so that VDD_CMB is on. Only then do the clamps pass, the region
   reset release and the region clock gate open. Hold ``pmu_cmb_ack`` high until ``scan_mode`` falls.
#. Raise ``scan_en`` and shift at 100 MHz on both ``clk`` and ``pclk``, with the tester's 4 ns budget on every port.
#. Lower ``scan_mode`` and reset the block with ``rst_n`` before functional use. ``rst_n`` alone also clears the APB
   slave's handshake, whatever the shift left in it, so ``prst_n`` is not needed. ``pmu_cmb_req`` then follows the
   controller again, and the regulator may cut VDD_CMB.

Only shift is constrained (mode ``scan_shift``). Capture at speed is not covered by the views.

Every mode holds ``scan_en`` constant, so sign-off does not time its change. ``make handoff`` times it on the netlist
and each corner's SPEF, with ``scan_en`` driven by a ``BUFx2_ASAP7_75t_R``, both clocks at 10 ns and propagated, and
no uncertainty or derate. The enable tree has one branch for each supply region.

.. list-table:: Arrival of a ``scan_en`` change at the test enables, run ``full-12`` (ps after the change at the pin)
   :header-rows: 1

   * - enables
     - count
     - slow corner
     - fast corner
   * - always-on scan flops
     - 2,109
     - 171.5 to 374.7
     - 99.3 to 246.6
   * - always-on clock gates
     - 116
     - 180.2 to 373.7
     - 109.2 to 245.6
   * - region scan flops
     - 9,528
     - 268.5 to 413.2
     - 156.5 to 262.1
   * - region clock gates
     - 957
     - 192.8 to 407.2
     - 115.6 to 257.0

Change ``scan_en`` at least 103.8 ps after a ``clk`` edge at the pin, and no later than 9,731.4 ps after it. The first
figure is the worst hold slack at the test enables (slow corner, always-on scan flops, 92.6 ps at the fast corner), and
the second the worst setup slack (slow corner, always-on clock gates). Add the tester's own uncertainty to both. Within
that window the change reaches every test enable before the next edge, so no idle cycle is needed after a change of
``scan_en`` at the 100 MHz shift rate.

In scan shift, time the kit's ICG cells without the enable condition on their clock arc
(``when : "(ENA) + (!ENA * SE)"``). With it, OpenSTA passes no edge through a gate whose ``SE`` is held at 1 and
leaves the whole region untimed. ``make handoff`` reads the kit's sequential Liberty files through run-time copies
without that condition, as sign-off does. On run ``full-3`` the unchanged files hid the hold miss of -7.08 ps at the
scan inputs and moved the scan-shift port budgets' reference register out of the region.

Views
-----

``make handoff`` builds the views from the routed database of a flow variant and the output of the whole sign-off
run that judged it, into a folder of the build tree that is never committed:

.. code-block:: sh

   make handoff -j2 FLOW_VARIANT=full12 HANDOFF_RUN=full-12 SIGNOFF_OUT=build/signoff/release_full12 \
     HANDOFF_OUT=build/handoff_full12 NUM_CORES=2

``FLOW_VARIANT`` defaults to ``base``, ``HANDOFF_RUN`` (the run named in the reports) to the variant, ``HANDOFF_OUT`` to
``build/handoff`` and ``SIGNOFF_OUT`` to ``build/signoff/kwango_moe``. The make stops at once when the sign-off output
did not judge this very database (by the hashes of ``6_final.odb`` and ``6_final.gds`` in its ``report.json``). Every
OpenROAD and OpenSTA session runs one thread, and ``make -j2`` runs two at a time. The whole target took about 19
minutes at ``-j2`` on run ``full-12``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``kwango_moe.gds``
     - layout
     - a copy of the flow's ``6_final.gds``
   * - ``kwango_moe.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers`` after the supply connections are checked, with the supply pins
       on M9 alone
   * - ``kwango_moe.v``
     - netlist with the VDD, VDD_CMB and VSS pin of every cell and SRAM, fill, decap and taps left out
     - ``write_verilog -include_pwr_gnd``
   * - ``kwango_moe_slow.spef``, ``kwango_moe_fast.spef``
     - parasitics
     - copies of sign-off's ``parasitics/SS.spef`` and ``FF.spef``
   * - ``kwango_moe_func_slow.sdc`` and five more (``func``, ``func_cmb_off``, ``scan_shift``; ``slow``, ``fast``)
     - constraints of each mode and corner, whole
     - the mode's SDC sourced on the database with that corner's cells and parasitics alone, then ``write_sdc``
   * - ``kwango_moe_func_slow.lib`` and three more (``func``, ``func_cmb_off``; ``slow``, ``fast``)
     - timing models
     - ``write_timing_model``, one session for each mode and corner
   * - ``kwango_moe.upf``
     - power intent
     - a copy of ``flow/upf/kwango_moe.upf``
   * - ``bump_map.csv``
     - bump sites
     - a copy of ``flow/bumps/bump_map.csv``
   * - ``ir/ir_drop.png``, ``ir/ir_drop_by_site.csv``, ``ir/ir_summary.txt``
     - static drop of VDD, VDD_CMB and VSS at peak load: picture, worst drop of each rail within each bump site, and
       the worst of each rail
     - ``scripts/handoff_ir.py`` from sign-off's maps and the own analysis
   * - ``handoff_check.txt``
     - the read-back, item by item
     - ``scripts/handoff_check.py``

The SPEF files are sign-off's own extraction (OpenROAD's ``extract_parasitics`` with the platform's rules), so the
read-back can be compared with sign-off's timing. ASAP7 has a single set of extraction rules, so both files are the
same parasitics under two names.

The constraints in ``flow/sdc`` take each port budget's reference register from a helper of the sign-off tool, as
the register whose clock arrival lies nearest the mean. The written SDC names that register (``-reference_pin``) and
needs no helper. It is in ps and fF, and its ``set_units`` line makes OpenSTA warn when it reads the file in other
units.

Sign-off times each corner in a session of its own, and picks the register at that corner. The two corners pick
different registers, because the tree's delays do not scale alike on every branch. An SDC names one register for
each port delay, and the timer takes that register's arrival at every corner it loads, so no single file gives
sign-off's slack at both corners. There is therefore one SDC for each mode and corner, and the files of one mode
differ only in the reference registers. Time each corner with its own file. In a tool that pairs one constraint
mode with several corners, define one mode for each file. On run ``full-12`` the registers are:

.. list-table:: Reference registers of the port budgets, run ``full-12``
   :header-rows: 1

   * - mode
     - slow corner
     - fast corner
   * - ``func``, ``scan_shift`` (``clk``)
     - ``u_cmb/u_ret_rx.entry_data[2][161]$_DFFE_PP_``
     - ``u_cmb/u_ret_rx.entry_data[2][114]$_DFFE_PP_``
   * - ``func_cmb_off`` (``clk``)
     - ``u_replicator.g_tx_data[0].data_q[43]$_SDFFE_PP0P_``
     - ``u_result_out.g_slice[2].head_q[60]$_SDFFE_PP0P_``
   * - every mode (``pclk``)
     - ``u_apb.apb_prdata[16]$_SDFFE_PP0P_``
     - ``u_apb.apb_prdata[15]$_SDFFE_PP0P_``

On run ``full-4``, one file per mode, with the register chosen with both corners loaded, moved the worst slack by up
to 3.76 ps (``func``, fast corner, setup).

The abstract's supply pins are the M9 straps alone. In the routed database, VSS also has 32 short
pins on M5 where the grid's M5 straps end at the north and south edges, and the GDS carries a VSS label on M5 at
(1.632, 0.012) um. The abstract leaves them out, and they lie under its M5 obstruction. Connect VSS only at its M9
pins.

Each timing model is written in a session that loads its own corner's Liberty files and SPEF alone. With both
corners loaded, ``write_timing_model`` gives the fast model the slow corner's clock-to-output, which hides hold misses
at the top. The models are written from each mode and corner's SDC without driving cells, input transitions, port
delays and derates. A driving cell on ``clk`` would be counted into every arc, and the top brings its own drivers and
derates. Derate the model's arcs in the top as you derate its own cells. The supplies are ``pg_pin`` groups. Each
model gives an output one clock-to-output delay, the latest, which the top also uses for hold, and it scales the
output's drive with the load but not the port wire's resistance. Scan shift has no model, so time it on the netlist.

Read-back
~~~~~~~~~

``make handoff`` ends with ``handoff-check``, which reads every view with the tool that uses it and fails on a
missing or unreadable view, and on every item below that is not met:

* KLayout reads the GDS, whose one top cell ``kwango_moe`` spans the abstract's outline.
* OpenROAD reads the abstract over the kit's technology LEF. Every signal port of the netlist has a pin on its planned
  edge and layer, the supplies are on M9 alone, every bump lands on a pin of its net, and M1 to M9 are obstructed
  over the whole outline.
* OpenROAD reads the four timing models, each with every signal port and no other pin.
* No model's constraints hold a driving cell or an input transition. At 5 fF, the fast model's clock-to-output is at
  most 0.85 of the slow model's at every output of each mode, and each model's clock-to-output at the probed outputs
  agrees with the flat block's latest arrival at the same corner within 10 ps. On run ``full-7``, a fast model
  written with both corners loaded failed both items, with ratios up to 1.065 and 444.9 ps against the block's
  286.6 ps at ``src_in_ready``.
* The netlist has VDD, VDD_CMB and VSS as ports, every instance has VSS, every instance of ``u_cmb`` has VDD_CMB and
  every clamp VDD, as the UPF's domains need.
* Every port delay of each mode and corner's SDC counts from the register that sign-off's constraints as read name
  for that mode and corner.
* OpenSTA reads the netlist, each corner's SPEF and the SDC of that mode and corner alone, for all six pairs. The SDC
  must read without a message, every driver with a load must be annotated, and ``check_setup`` must find nothing
  beyond the supply ports and the asynchronous inputs (whose bound is then checked). In ``func_cmb_off`` it may also
  find the registers held off, which are the region's and those behind the clock gates that the mode's constants
  hold shut, and the scan inputs that those registers drive. No clock gate may be held shut in the other modes. The
  worst setup and hold slack must agree with sign-off's ``report.json`` within 1 ps.
* OpenSTA times a top that holds one timing model, and the flat block, under the same constraints with zero delay
  outside, at 22 ports of every interface. The model's slack must agree with the block's within 2 ps at inputs, and
  within 10 ps for setup and 25 ps for hold at outputs, where it reads optimistic for the reasons above.
* OpenSTA times ``scan_en`` to the test enable of every scan flop and clock gate in the netlist, at both corners.
* The IR table has every bump site, and no supply pin is left out of the maps.

.. list-table:: Read-back of run ``full-12`` against its sign-off output (ps)
   :header-rows: 1

   * - mode, corner
     - setup, OpenSTA
     - setup, sign-off
     - hold, OpenSTA
     - hold, sign-off
   * - ``func``, slow
     - 22.98
     - 22.98
     - 23.72
     - 23.72
   * - ``func``, fast
     - 288.97
     - 288.97
     - 7.88
     - 7.88
   * - ``func_cmb_off``, slow
     - 48.12
     - 48.12
     - 26.86
     - 26.86
   * - ``func_cmb_off``, fast
     - 297.44
     - 297.44
     - 7.88
     - 7.88
   * - ``scan_shift``, slow
     - 676.92
     - 676.92
     - 23.72
     - 23.72
   * - ``scan_shift``, fast
     - 909.08
     - 909.09
     - 7.88
     - 7.88

On run ``full-12`` the model agreed with the flat block within 0.01 ps at every probed input. At outputs it read up to
6.76 ps optimistic for setup (``src_in_ready``, fast corner) and up to 22.85 ps for hold (``pmu_cmb_req`` and
``xbar_tx_tag[4]``, slow corner), 2.15 ps inside the tolerance. Keep that margin at the block's outputs, or time the top
flat with the netlist and the SPEF. The fast models' latest ``clk`` clock-to-output is 409.4 ps in ``func`` against
638.5 ps slow, and no output's fast figure is above 0.714 of its slow one. In ``func_cmb_off``, 31 clock gates are held
shut: the region gate, and the four gates of the 256 ``u_result_out`` registers with their leaf copies, whose enables
are constant while the result bus is clamped.

The read-back of run ``full-12`` passes all 320 items.

Estimates
---------

The SRAMs have only a typical Liberty view. Their arcs inside both corners' timing models, the model arcs and slack
figures above and the SRAM part of the power and drop figures are therefore estimates. The clock arrival at the SRAM
clock pins uses their typical pin capacitance at both corners. The SRAMs' power is the specification's figure for
each, which sign-off adds to their Liberty power, except the register file, whose Liberty power alone already
exceeds it.
