Kwango-MoE floorplan and clocking
=================================

Kwango-MoE is placed as one flat block with two supply regions. An always-on band along the south edge holds the
dispatch path, two narrow always-on columns run up the west and east edges, and the combine region fills the rest.
Dispatch flows west to east along the band, and combine flows east to west through the region. The flow scripts
derive every size and place below from the measured areas of the synthesized netlist, so the floorplan follows the RTL
when it changes. The figures in this document come from the ``make place`` run in ``build/flow`` (variant ``base``,
RTL of this revision, ``LANES`` 4 by its default). The power grid was built with a bump map generated for that run's outline.

Outline
-------

The flow measures the cell and macro area of each side after the scan flops have been swapped in, before the outline
is made. Bumps sit on a 50 um grid from the die's origin, and the die is a whole number of bump sites in each
direction, so a copy takes exactly the area of its sites on the switch's bump grid. Among those outlines the flow
takes the one that brings the core nearest 54% utilization at an aspect ratio near 1.5, leaving out any outline whose
region would start above 68%. The band can never be lower than a dispatch SRAM with a row segment under it, so the
always-on side starts far below the target and the region far above it. The core keeps 1.08 um (20 sites, 4 rows)
inside the die for the pins. ``make_bump_map.py``, ``pdn.tcl``, the floorplan check and the hand-off check accept
whole sites only.

No outline of whole sites meets the target for this netlist: 150 x 250 um starts at 50.4% and 150 x 200 um at 62%.
The flow takes 150 x 250 um, and the starting utilization stays an open item.

.. list-table:: Measured areas (scan flops included, taps and repair excluded)
   :header-rows: 1

   * - side
     - cells
     - macros
     - total
   * - always-on
     - 1,350 um2
     - 2,809 um2
     - 4,159 um2
   * - combine region
     - 6,577 um2
     - 7,408 um2
     - 13,985 um2

.. list-table:: Outline
   :header-rows: 1

   * - item
     - size
     - note
   * - die
     - 150 x 250 um
     - 3 x 5 bump sites, aspect ratio 1.67
   * - core
     - 147.80 x 247.59 um at (1.08, 1.08)
     - 49.5% utilization at the start
   * - always-on band
     - full width, 58.32 um tall
     - dispatch SRAM (42 um), 2 um halo and 14 um of rows
   * - west column
     - 7.99 um
     - result clamps and output registers
   * - east column
     - 11.99 um
     - ``kw_ret_front``
   * - combine region ``CMB``
     - 127.82 x 189.27 um at (9.072, 59.40)
     - 57.6% utilization at the start

A 150 x 200 um die would put the core at 62% but the region at 79%, so the taller die is used. The always-on side
then starts at 34%, because its logic is small next to the band that the dispatch SRAMs need.

Combine region
--------------

The region is a ``dbRegion`` named ``CMB`` of the exclusive type, with a ``dbGroup`` of the same name. Every instance
whose name begins with ``u_cmb/`` is in the group. The clamps are at the top level and stay outside. Before each
detailed placement the flow adds the tie cells and buffers that serve only the region (all inputs from the region,
or all loads in it), and moves any other cell that placement left inside the region to its nearest edge.

The band ends on an even row, where the band's top row and the region's bottom row share a VSS rail. Along the
region's side edges the rows change supply, so the floorplan splits every row that crosses a side edge into three
pieces before tapcell runs. No row is left in the 1.08 um gap beside each edge, each piece lies in one supply domain
and gets its own endcaps and taps.

Neither grid can reach a rail that lies on the region's bottom edge, so the two rows on each side of that edge and
the region's top row carry no cells. The power grid script takes these rows out while pdngen runs and then puts the
pieces outside the region back under hard placement blockages, because the detailed placer needs a row at every
row height. The pieces inside the region stay out, since the placer's pass for the region's group ignores placement
blockages.

Macros
------

Every SRAM has its pins on its west edge on M4. An SRAM turned ``MY`` has them on its east edge. Each one is placed
flush with a core edge or with more than 14 um of rows between its 2 um halo and the next obstacle, so that every row
segment gets taps.

.. list-table:: SRAM places (lower left corner, um)
   :header-rows: 1

   * - instance
     - macro
     - place
     - turn
     - faces
   * - ``u_dispatch_buf.g_macro[0]``
     - ``fakeram_256x64``
     - (21.49, 17.28)
     - ``MY``
     - channel to ``g_macro[1]``
   * - ``u_dispatch_buf.g_macro[1]``
     - ``fakeram_256x64``
     - (58.23, 17.28)
     - ``R0``
     - channel to ``g_macro[0]``
   * - ``u_dispatch_buf.g_macro[2]``
     - ``fakeram_256x64``
     - (74.97, 17.28)
     - ``MY``
     - channel to ``g_macro[3]``
   * - ``u_dispatch_buf.g_macro[3]``
     - ``fakeram_256x64``
     - (111.71, 17.28)
     - ``R0``
     - channel to ``g_macro[2]``
   * - ``u_cmb/g_bank[0]``
     - ``fakeram_256x128``
     - (19.06, 164.64)
     - ``MY``
     - lanes of banks 0 and 1
   * - ``u_cmb/g_bank[1]``
     - ``fakeram_256x128``
     - (58.21, 164.64)
     - ``R0``
     - lanes of banks 0 and 1
   * - ``u_cmb/g_bank[2]``
     - ``fakeram_256x128``
     - (74.95, 164.64)
     - ``MY``
     - lanes of banks 2 and 3
   * - ``u_cmb/g_bank[3]``
     - ``fakeram_256x128``
     - (114.10, 164.64)
     - ``R0``
     - lanes of banks 2 and 3
   * - ``u_cmb/u_result_q``
     - ``fakeram7_64x256``
     - (27.05, 88.56)
     - ``R0``
     - formatter and west column
   * - ``u_cmb/u_matcher.u_weights``
     - ``fakeregfile_64x64``
     - (92.12, 98.02)
     - ``R0``
     - matcher, towards the lanes

The four dispatch SRAMs stand in two facing pairs centred in the band, with a 20 um channel in each pair and the
pairs back to back. Their top edges meet the band's top, which leaves 16.2 um of rows under them for the APB, power
and test logic along the south edge. The parser lies west of them and the replicator east.

The accumulator SRAMs stand flush with the north core edge in two facing pairs. The outer SRAMs keep 18 um to the
core edge, and the two channels share the rest of the width (22.41 um each) for the lanes of the two banks on either
side. The result queue sits at the west of the region, 18 um in from the west column, halfway up the space under the
accumulators. The weight register file sits at 65% of the region's width, at the same height.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span
   * - ``src_in_*``
     - west
     - within the band
   * - ``src_out_*``
     - west
     - along the west column
   * - ``xbar_tx_*``
     - east
     - within the band
   * - ``xbar_rx_*``
     - east
     - along the east column
   * - ``clk``
     - south
     - middle of the edge
   * - ``pclk``, ``prst_n``, ``apb_*``
     - south
     - west half
   * - ``rst_n``, ``irq``, ``pmu_cmb_req``, ``pmu_cmb_ack``, ``scan_*``
     - south
     - east half

West and east pins are on M4, south pins on M5. Each data bus keeps its bit order. Signals route on M2 to M7 (M1 is
left to the cells' own pins), and M8 and M9 carry only power.

Clocking
--------

``clk`` enters at the middle of the south edge and feeds both regions and all ten SRAMs. The specification gives the
port a ``BUFx2_ASAP7_75t_R`` driver, so a root buffer (``kw_clk_root``, ``BUFx24_ASAP7_75t_SL``) stands at the pin and
the port's own wire is under 2 um. The root buffer drives two branches:

* the region's branch, through ``u_cmb_clock_gate`` on VDD just below the region's south edge, whose output
  ``cmb_clk`` is the root of the region's tree. Its enable is the power controller's region clock enable or
  ``scan_mode``, and its test enable is ``scan_en``. The RTL instantiates ``ICGx1_ASAP7_75t_R``, and the flow swaps
  it for ``ICGx4_ASAP7_75t_SL``, because it drives the wire to the root of the region's tree. The flow fixes it on
  the free site nearest to the clock pin's x (a dispatch SRAM's top edge meets the region there). Every clock cell
  below it lies inside the region on VDD_CMB, which ``scripts/clock_supply_check.py`` counts.
* the always-on tree, behind a few delay buffers at its root (``kw_clk_delay_*``). The always-on side holds a
  quarter of the registers and its tree is shallower, so the flow adds one buffer at a time while that brings the
  mean clock arrival of the always-on registers closer to that of the region's.

``pclk`` clocks only the APB slave and has a tree of its own.

Clock gates
~~~~~~~~~~~

Synthesis infers a clock gate for every group of registers that share an enable (Yosys ``clockgate``), with
``scan_en`` as the test enable, which the scan swap connects. A gate costs about two enable multiplexers of area
(``ICGx4`` is 0.31 um2, an ``AO22x1`` 0.13 um2), and its clock pin loads the tree like two registers, so a gate pays
for itself in area from about four registers. The tree sees a gate as one more sink, and a group smaller than a
quarter of a leaf cluster would leave its copies with a register or two each. The minimum group width is therefore
8 registers, twice the area break-even. At that width the netlist has 148 gates over 7,657 of the 11,648 registers
(65.7%), and 51,740 cells against 68,268 without gates. A width of 2 gates 74.3% of the registers with 468 gates,
most of them for two or three registers, and a width of 16 gates 61.4% with 102.

A gate cannot sit above the leaves of a tree that is built by the tree builder: it gives every gated net a tree of its
own and balances gated against free registers with chains of delay buffers at the roots. With the gates left to it,
the same placement gave 552 to 632 ps of insertion delay at global route, and with the gates split into groups of 16 or
32 first, 552 to 589 ps. The flow therefore builds the tree over every register as if none were gated
(``clock_gates_pre.tcl``) and puts the gates at the leaves afterwards (``clock_gates_post.tcl``):

#. Every gated register is moved to its gate's clock net, and every gate, the region gate too, is taken off the
   clock. The tree is built from the three roots ``clk``, ``pclk`` and ``cmb_clk``.
#. For every leaf of the tree, its registers are grouped by gate. Each group of three or more gets a copy of its
   gate, driven by the leaf net and placed at the middle of the group. A smaller group joins the nearest copy of its
   gate within 15 um, or gets its own.
#. The free registers of each leaf get a pad buffer (``BUFx4f_ASAP7_75t_SL``) driven by the leaf net, so that every
   register lies one cell below its leaf, gated or not.
#. Tree buffers left with nothing to drive are removed.

The enable of each copy is timed against the copy's own clock arrival, one leaf cell earlier than its registers.

Tree
~~~~

The tree is built from SLVT buffers (``BUFx12_ASAP7_75t_SL`` and ``BUFx16f_ASAP7_75t_SL``, with a
``BUFx24_ASAP7_75t_SL`` root) with balanced levels and one level of sink clustering, with the clock wires estimated
on M5, and the flow routes clocks on M4 to M7. The SRAM clock pins are taken off their nets before the tree is built,
so that the tree builder does not give them a macro tree of their own. After the tree is built, each SRAM clock pin
gets a ``BUFx16f_ASAP7_75t_SL`` of its own, driven from the leaf net of the nearest pad buffer and placed next to the
pin. The search runs only below the clock net that the pin had before (``clk`` for the dispatch SRAMs, ``cmb_clk``
for the region's), and it follows buffers only, so an SRAM is never clocked through a gate copy or from the other
region. The region gate is joined to the root buffer by ``clock_trunk.tcl``, and copies are made of inferred gates
only.

The budget below follows one register of the region through run ``full-5`` at global route, slow corner. Each
arrival is at the input of the named cell.

.. list-table:: Clock arrivals along a region path (run full-5, global route, slow corner)
   :header-rows: 1

   * - cell
     - arrival (ps)
   * - root buffer at the pin
     - 11
   * - region gate
     - 51
   * - region root buffer (111 um from the gate)
     - 114
   * - second and third tree levels
     - 158, 190
   * - upper and lower cluster buffers
     - 236, 273
   * - pad buffer
     - 294
   * - register clock pin
     - 327

Over all 11,596 register and SRAM clock pins of ``clk``, the same run gave a median of 327 ps, 300 ps at the 1st
percentile, 368 ps at the 99th, 378 ps at the latest register and 397 ps at dispatch SRAM 1, whose ``BUFx4f`` took
43 ps into the pin (now a ``BUFx16f``). Global-route parasitics read higher than extracted ones.

Run ``full-3`` measured 426 ps of insertion delay with extracted parasitics. Its five delay buffers at the always-on
root (130 ps) balanced the region gate's branch, and its SRAM clock pins sat a buffer below the registers' leaves.

``scripts/clock_tree_check.py`` measures insertion delay and skew to every register and SRAM clock pin at both
corners, against the specification's 350 ps and 80 ps, with the parasitics that sign-off extracted. OpenROAD's
placement estimate gives clock nets no wire delay, so the tree is judged at global route or later.

Leaf balance
~~~~~~~~~~~~

On extracted parasitics the leaves of the tree arrive over about 65 ps, which is clock wire that the tree builder
did not see, and the last stage adds 15 to 48 ps by its fanout. ``clock_balance.tcl`` can follow the tree stage
(``KW_CLOCK_BALANCE=1``): on global-route parasitics it upsizes the last-stage cells within 25 ps of the latest,
then brings every earlier branch up to the latest arrival with ``BUFx12`` chains and every earlier last-stage cell
with ``BUFx2`` chains, in rounds that are legalized, routed and measured. At global route this halves the spread of
the late arrivals (91.5 to 50.1 ps at the slow corner) but raises the insertion delay by 25 ps, past 350 ps once
extracted, since the target is the latest leaf. The balance is therefore off in the flow. It needs a faster path
to the latest leaves first (the accumulator banks on the north edge, about 160 um of trunk above the region gate).

H-tree depth
~~~~~~~~~~~~

With two levels of sink clustering, the region's 462 leaf clusters are grouped again into 80, and the H-tree stops at
8 branches. Each branch then reaches 7 to 14 of those groups through one unbalanced net of up to 65 x 69 um, which
spreads their arrivals by up to 40 ps at global route. ``KW_CLOCK_CLUSTER_LEVELS=0`` keeps one level of clustering,
and the H-tree then runs six levels deep to the leaf clusters. ``KW_REGION_GATE_CELL`` sets the region gate's cell,
which drives the 92 um trunk to the region's root. With one level and an ``ICGx8DC`` gate, the flow's global route
with its repair put the latest register 7.5 ps earlier and cut skew by 7.5 ps at the slow corner, read 2.6 ps and
3.2 ps more at the fast corner, and needed 6,663 hold buffers in the tree stage against 11,593 (run full-11 in the run
record of the H-tree depth). On extracted parasitics the same run read 341.5 ps of insertion delay and 116.4 ps of
skew at the slow corner (345.2 ps and 125.6 ps with the default tree) and 249.4 ps and 96.1 ps at the fast one (247.8 ps
and 99.3 ps). Its routed clock leaves left four input ports up to 7.8 ps short of hold, which the ECO stage repairs
on sign-off's extraction. ``make signoff`` runs that stage, and one level with an ``ICGx8DC`` gate is the default.

Tree buffers by the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder puts each H-tree buffer at its branch point and moves one that lands on an SRAM to the SRAM's
nearest edge. Over the accumulator SRAMs of banks 1 and 2, which stand side by side, seven level-6 buffers ended in one
column on their east edge while their leaves lie west of them, and one such net took 29.6 ps of wire to its far leaf
on extracted parasitics (run util240). ``clock_buffer_place.tcl`` (``KW_CLOCK_BUFFER_PLACE=1``) moves each H-tree
buffer, from the roots down, to the free point within the box of its driver and loads where the longer of its input
wire and its reach to the farthest load is shortest, where that gains more than 10 um, keeping it off the SRAMs and on
its own side of the region edge. Leaf buffers stay at the middle of their clusters. In a trial at global route
without timing repair it took 40 ps off the insertion delay and 21 ps off the skew at the slow corner, and with the
leaf balance after it the late arrivals lay within 48 ps (run record "Clock skew: tree buffers pushed off the
accumulator SRAMs"). Neither has been through a routed run, so both stay off by default.

Scan
----

All 11,637 registers are ``SDFH`` scan flops, swapped in on the database before the floorplan is made. After global
placement the flow stitches 16 chains by location. Each chain holds flops of one supply region and one clock, each
synchronizer's second stage follows its first, and no chain ends on a first stage. The region takes one chain for
each bit of ``scan_out_cmb``, and its chains end on the clamps of that bus, whose bit k drives ``scan_out[k]``. The
always-on chains take the remaining bits in order, ``clk`` first, and the stitch joins each one's last flop to its
``scan_out`` bit, which the RTL ties low.

.. list-table:: Chains of run full-5
   :header-rows: 1

   * - bits
     - domain
     - chains
     - flops per chain
   * - 0 to 11
     - combine region, ``clk``
     - 12
     - 794
   * - 12 to 14
     - always-on, ``clk``
     - 3
     - 682 to 683
   * - 15
     - always-on, ``pclk``
     - 1
     - 62

Scan chains by clock leaf
-------------------------

Once the clock tree is built, ``flow/scripts/scan_restitch.tcl`` stitches the 16 chains again, in the order of
their clock leaves. A leaf is the net that drives a flop's clock pin. Two neighbours on one leaf see no skew between
them, so their shift path needs at most a short pad for the hold margin, and hold repair works mainly where a chain
changes leaf. The script runs from ``cts_post.tcl`` before timing repair.

Each chain keeps the scan ports, supply region and clock that it got at the first stitch after global placement, so
the constraints by mode stay valid. The flops of each domain are cut into one sector for each of its chains, balanced
by flop count. The sectors are upright strips, because their angles are taken from a point one core height below the
scan ports. Each chain runs out through its strip and back, which keeps both of its ends near its scan ports. Within
a strip the leaves are visited in a short round trip (nearest neighbour, then 2-opt), and the flops of a leaf by
nearest neighbour. As at the first stitch, each flop's QN drives the next SI, so every flop inverts and no inverter
is added, and a synchronizer's second stage follows its first.

The script then walks every chain from its ``scan_in`` port and stops the flow if a chain branches, reaches a flop
twice, ends anywhere but its own ``scan_out`` bit, mixes domains or separates a synchronizer's stages, or if any scan
flop is left out. It prints each chain's length and number of leaf changes. To walk the chains of a database
without changing them, set ``::scan_check_only`` to 1 before you source the script.

.. list-table:: Stitching on a copy of run ``full-3``'s clock tree database, flow hold buffers removed, hold repaired
   with the flow's constraints and a 15 ps margin (placement parasitics, estimates)
   :header-rows: 1

   * - figure
     - by location
     - by clock leaf
   * - leaf changes along the chains
     - 5,403
     - 833
   * - flop to flop wire length (sum of distances)
     - 27,520 um
     - 20,720 um
   * - hold buffers in all
     - 11,277
     - 9,137
   * - on shift paths only
     - 3,804
     - 1,792
   * - shared by shift and functional loads
     - 1,248
     - 739
   * - on functional paths only
     - 6,225
     - 6,606
   * - hold slack after repair, fast corner
     - +15.0 ps
     - +15.0 ps

Of the 1,760 hold buffers that remain between flops, 1,346 sit on hops within one leaf. Every such hop meets hold
without a buffer (at least +12.4 ps in a sample of one in ten), and about one in six lies under the 15 ps margin.
On that database the chains passed the scan checks of ``scripts/check_floorplan.py``, and ``scripts/scan_shift_sim.sh``
shifted all 11,648 flops through the 16 chains with the enable tree below in place.

Scan enable tree
----------------

``scan_en`` drives the test enable of every scan flop and clock gate. ``flow/scripts/scan_enable_tree.tcl`` builds
it as a planned tree once the clock tree is built, from ``cts_post.tcl`` before the chains are stitched again, so
that it also reaches every copy of a clock gate that the tree stage makes. The script removes the buffers that
earlier repair put on ``scan_en`` and builds one tree for each supply region, from the sinks up.

.. list-table:: Tree levels
   :header-rows: 1

   * - level
     - cell
     - loads
   * - leaf
     - ``BUFx4f_ASAP7_75t_L``
     - at most 24 enables within 40 um (half perimeter)
   * - branch
     - ``BUFx8_ASAP7_75t_L``
     - at most 8 buffers
   * - region root
     - ``BUFx12f_ASAP7_75t_L``
     - the region's top level, placed inside the region on its edge nearest the port
   * - port root
     - ``BUFx12f_ASAP7_75t_L``
     - the always-on top level and the region root, placed beside the port

Each buffer stands on the load nearest the centre of its loads, so it lies on their side of the region edge. The
region's buffers join group ``CMB`` and so take VDD_CMB. A wire longer than 100 um gets repeaters along a path that
turns on the driver's side of the region edge, clear of the SRAMs and their halos. Where a leg runs along a column
within 3 um of the region, so that no point on it is clear, the repeater moves across to the nearest clear point on
the driver's side, 4 um off the region edge. The script then legalizes the
buffers and stops the flow if any pin of the tree has a slew above the limit less ``SLEW_MARGIN``. The limit is the
timer's (320 ps, the library's maximum transition), so the target is 256 ps.

The buffers carry no do-not-touch mark. Marked, they stopped hold repair with RSZ-3009, and marked nets left the
enables that ``scan_en`` reaches too early unrepaired. Repair leaves the tree alone anyway, because the flow's
constraints give ``scan_en`` no setup check and the tree meets the slew and capacitance limits. Only hold repair
acts on it, and it pads the trunk.

.. list-table:: Enable tree on copies of run ``full-3`` (placement parasitics, estimates)
   :header-rows: 1

   * - figure
     - placed database, before
     - after
     - clock tree database, before
     - after
   * - buffers
     - 273
     - 808
     - 277
     - 800
   * - worst slew at an enable
     - 423.6 ps
     - 89.4 ps
     - 424.8 ps
     - 88.4 ps
   * - enables over 320 ps
     - 43
     - 0
     - 43
     - 0
   * - pins over the slew limit in the design
     - 44
     - 0
     - 44
     - 0

On the clock tree database, the shallower tree brings ``scan_en`` to the enables earlier, and 45 enables missed
hold under the flow's constraints (worst -4.5 ps at the fast corner). Hold repair then added 26 buffers and left
+19.3 ps, without changing a tree buffer. Sign-off holds ``scan_en`` constant in every mode, so this hold check is
the flow's alone.

Hold repair in scan shift
-------------------------

The flow's constraints free ``scan_en`` and ``scan_mode``, so hold repair already sees every shift path and the scan
ports, with the same minimum port delays as the scan shift mode. A trial on the repaired copy above, which repaired
hold once more with the scan shift constraints in place of the flow's, found no hold miss and added no buffer, so the
flow repairs with its own constraints alone. With the test inputs held at 1, OpenSTA passes no clock edge through a
clock gate whose enable or test enable is 1, and the trial had to free both inputs again to time the registers behind
the region clock gate.

Checks
------

``scripts/check_floorplan.py`` reads the placed database (or a DEF) and holds it to this document: outline on the bump
grid, region utilization within 6 points of 54%, region membership, keep-outs beside the region and around the SRAMs,
SRAM places, turns and facing, pin edges and layers, routing layers, and the scan chains. The check is meant for a
legal placement. Global placement leaves cells of the always-on side inside the region and cells in the SRAM halos,
which only legalization moves out.

``make ci-place`` therefore runs the flow through global placement and then legalizes a copy of the result
(``flow/scripts/legalize.tcl``: region membership, ``detailed_placement`` without repair or improvement, supply
connection with its checks) into ``3_3_place_gp_legal.odb``. The floorplan check, the sign-off early run and the flow
checks all read that copy. The flow checks read each mode's constraints against it and fail on an unconstrained
endpoint, a query that matches nothing, a macro that is not fixed, inside the core and apart, or a supply pin off its
net. ``make place`` runs the flow's own detailed placement, and the floorplan check passes on its ``3_place.odb`` too.
