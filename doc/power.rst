Kwango-MoE power plan
=====================

The block has three supplies. VDD feeds the always-on band along the south edge and the two always-on columns above
it. VDD_CMB feeds the combine region (the dbRegion and dbGroup ``CMB``, every instance under ``u_cmb``), and the board
regulator cuts it while the combine side is off. VSS is shared, and the two grids' VSS straps are joined in metal
across the region's edges. Each region has its own grid from the M1 and M2 rails up to the M8 and M9 straps, and the
supplies enter only through the bumps of the bump map.

Power domains
-------------

.. list-table::
   :header-rows: 1

   * - domain
     - elements
     - supplies
     - area
   * - ``PD_AON``
     - the top level
     - VDD, VSS
     - band, west and east columns
   * - ``PD_CMB``
     - ``u_cmb``
     - VDD_CMB, VSS
     - region ``CMB``

The UPF is ``flow/upf/kwango_moe.upf``. It draws no power switch, because the kit has no switch cell and the rail is
switched on the board. Its isolation strategy describes the clamps that already stand in the RTL: a ``kw_clamp``
(``AND2x2_ASAP7_75t_R`` on VDD) on every output of ``u_cmb``, held at 0 while ``clamp_pass`` from the always-on power
controller is low. No isolation cell is inserted for it.

Bumps
-----

Bump sites lie on a 50 um grid over the whole die, whose outline the floorplan aligns to the grid, so that every
site lies wholly inside. The map is ``flow/bumps/bump_map.csv``, written by ``flow/bumps/make_bump_map.py`` from the
die size, the region's box and the peak current of VDD and VDD_CMB from the static IR estimate. A site whose 16 um
pad lies wholly over the region carries VDD_CMB or VSS, a site clear of the region carries VDD or VSS, and a site
whose pad crosses the region's edge carries VSS. Power and ground alternate as a checkerboard on each side, and the
two sides' phases are chosen to give the busiest bump the least current.

With ``--feed-row N`` the generator also gives each always-on column a VDD bump of its own: the site nearest the
column in the row N rows below the top row. ``pdn.tcl`` then straps that pad to its column only (see Grid). With
``--site SITE=NET`` a site takes a net of its own in place of the checkerboard's, and the generator refuses a net
that the site's side cannot carry. The present map has column feeds in row D (``--feed-row 1``) and VSS in the two
corners of the top row, where the checkerboard would put VDD_CMB. The static IR estimate decided both (see Static
IR estimate).

.. list-table:: Bumps on the 150 x 250 um die
   :header-rows: 1

   * - row
     - x = 25 um
     - x = 75 um
     - x = 125 um
   * - E (y = 225 um)
     - VSS
     - VDD_CMB
     - VSS
   * - D (y = 175 um)
     - VDD (west column feed)
     - VDD_CMB
     - VDD (east column feed)
   * - C (y = 125 um)
     - VDD_CMB
     - VSS
     - VDD_CMB
   * - B (y = 75 um)
     - VSS
     - VDD_CMB
     - VSS
   * - A (y = 25 um)
     - VSS
     - VDD
     - VSS

VDD gets 3 bumps, VDD_CMB 5 and VSS 7. The band (58.3 um) holds only row A, and the columns (8 and 12 um) hold no pad,
so the two feeds in row D carry the columns' load, joined to them by M8 and M9 only. VDD_CMB enters only through
the bumps above the region. The map is written again by:

.. code-block:: sh

   python3 flow/bumps/make_bump_map.py --die 150 250 --region 9.072 59.4 136.89 248.67 --load 31.1 123.1 \
     --feed-row 1 --site E1=VSS --site E2=VDD_CMB --site E3=VSS

Grid
----

``flow/scripts/pdn.tcl`` finds the region ``CMB`` by query and builds one pdngen grid for each domain. Every strap
position is taken from the bump map, so that both grids put their straps on the same tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pair pitch (um)
     - placement
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - 0.12
     - 5.4
     - vertical
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7
     - 0.288
     - 5.0
     - vertical, under the M9 straps of the same net
   * - M8
     - 1.44
     - 5.0
     - horizontal, a quarter pitch off the bump rows
   * - M9
     - 1.44
     - 5.0
     - vertical, a quarter pitch off the bump columns, block pins

The top straps are sized from the bump pitch. The deck allows at most 2 um of width on M8 and M9 and wants 1 um
between wide straps, so 10 pairs fit in each 50 um and a pad-wide strap is built from several straps. Each 16 um pad
lands on three straps of its net on M9 (4.3 um of metal) and crosses three of its net on M8. Because the straps sit
a quarter pitch off the bump centres, power and ground pads see the same straps. M7 lies under M9, so that the short
M8 straps of the narrow columns still reach M7. The vias use a cut pitch of 0.078 um from M6 to M8 and 0.114 um from
M8 to M9, as the deck needs.

A VDD bump over the region is accepted only as a column feed, wholly over the region and within one bump pitch of
its side edge. In the second pass the script hands the region's VDD_CMB straps under the pad to VDD: the M9 straps
over the pad's height, and the M8 straps of the pad's rows from the pad to the column, where they join the
column's own M8 straps. The region's straps on those tracks stop 1 um short, their vias in the handed part are
removed, and M8 to M9 vias are placed at the feed's crossings. The M9 block pins of VDD and VDD_CMB are then
rebuilt from their M9 straps.

pdngen gives a whole row to the region's domain when the row crosses the region, so the floorplan splits the rows
at the region's side edges before tapcell, with a gap of ``KW_BOUNDARY_GAP`` (1.08 um), and ``pdn.tcl`` refuses a
row that still crosses a side edge. ``pdn.tcl`` takes out two rows on each side of the region's bottom edge and the
row under its top edge, where a rail on the edge would be reached by neither grid's M5 straps and pdngen fails to
repair that channel (PDN-0179) or leaves the rail open. Taps in those rows are removed. The SRAMs join the grid of
their domain through macro grids that connect their M4 pins to M5.

After pdngen, the flow sources the same script as ``POST_PDN_TCL``. It then bridges each VSS strap of the band to
the region's strap on the same track across the bottom edge on M9, and each VSS strap of the columns to the region's
across the side edges on M8 (121 bridges on the present floorplan), and hands the straps under the two column feeds
to VDD. It also puts the cleared row pieces outside the region back under hard placement blockages (14 of 26),
because the detailed placer needs a row at every row height. The pieces inside the region stay out, since the
placer's pass for the region's group ignores placement blockages.

Supply connection
-----------------

``flow/scripts/connect_supplies.tcl`` connects the supply pins of every instance by odb and counts them. A member
of the group ``CMB`` goes on VDD_CMB and must lie in the region. A cell without logic pins (tap, fill, decap) takes
the supply of the place where it stands. Any other cell goes on VDD, unless it was placed in the region, where it
goes on VDD_CMB and must connect to at least one cell of the region. A cell that straddles the region's edge, or two
cells of different supplies that abut in a row, fail the script. With ``::supply_check_only`` set to 1 it changes
nothing and fails on every pin that is on the wrong supply or none. With ``::supply_by_group`` set to 1, as after
global placement, which adds the port buffers while no cell is legal yet, a logic cell takes its supply from its
group alone, and neither its place nor its neighbours are checked. The script uses no global connection rule,
because ``add_global_connection -region`` leaves the region's cells on the first rule's supply without an error.

Flow settings
-------------

.. code-block:: make

   export PDN_TCL = $(KW_FLOW)/scripts/pdn.tcl
   export POST_PDN_TCL = $(KW_FLOW)/scripts/pdn.tcl
   export KW_BOUNDARY_GAP = 1.08

``connect_supplies.tcl`` is sourced after global placement (by group) and after detailed placement, and must be
sourced again at the end of the ``POST_CTS_TCL`` hook and after fill. ``PRE_FINAL_REPORT_TCL`` must set the M8 and M9 resistances that
the platform leaves at zero, or the flow's own drop analysis stops (PSM-0021):

.. code-block:: tcl

   set_layer_rc -layer M8 -resistance 8.4e-3
   set_layer_rc -layer M9 -resistance 8.9e-3

Sign-off reads its feed points from ``build/power/power_sources.toml``, which ``scripts/power_sources.py`` writes
from the bump map and the final DEF: nine points on each pad, where the net's M9 straps under the pad cross its M8
straps. Copy its three ``sources`` lines into the ``[power]`` table of the sign-off configuration.

Static IR estimate
------------------

Sign-off judges the static drop at peak load against 2.4% of the supply on each rail, which is the specification's
3% at 1.25 times peak load. Sign-off power is at the typical corner, so the estimate takes 0.70 V.
``scripts/ir_estimate.py`` reads the grid from a DEF, builds a resistive mesh of every M5 to M9 strap with a via at
each crossing of one net, and feeds it at every M9 node under the net's pads. The rails below M5 are added by hand
at the densest logic (under 0.8 mV). The load is:

* each SRAM at the specification's power in total: 6 mW for each ``fakeram_256x128`` and ``fakeram7_64x256``, 3 mW
  for each ``fakeram_256x64`` and ``fakeregfile_64x64``, spread over its footprint;
* logic at 1.25 uW an instance (a flop and its share of the tree take about 3 fJ a cycle, other cells about 1.3 fJ a
  toggle at an activity of 0.3, at 850 MHz), spread evenly over each side's area outside the SRAMs. The instances
  are counted in the synthesized netlist (``1_2_yosys.v`` of the flow variant ``base``): the
  standard cells of ``u_cmb`` go to the region and every other standard cell to the always-on side;
* M8 and M9 at 0.4 ohm a square, the sign-off value, and M5 to M7 at the platform's values.

Every figure below is an estimate. Each comes from ``ir_estimate.py`` on the grid of ``2_floorplan.odb`` of the
flow (150 x 250 um, band 58.32 um, region 127.82 x 189.27 um, standard cells not yet placed), written as DEF. The
load is that of the netlist of the same run, 8,542 always-on and 43,871 region instances.

.. list-table:: Estimated static drop at peak load, present map
   :header-rows: 1

   * - rail
     - load (mA)
     - bumps
     - drop (mV)
     - drop (%)
     - worst at
   * - VDD
     - 32.4
     - 3
     - 14.8
     - 2.12
     - top of the east column
   * - VDD_CMB
     - 125.5
     - 5
     - 15.9
     - 2.26
     - north-west corner of the region, over the first accumulator SRAM
   * - VSS
     - 157.9
     - 7
     - 15.4
     - 2.20
     - over the second accumulator SRAM, between pads C2 and E2

Both ends of each always-on column now lie within 75 um of a VDD pad, which brings VDD under the limit. The plain
checkerboard with the same column feeds puts VDD_CMB in the corners of the top row and leaves VSS a single pad
there, which fails VSS:

.. list-table:: Maps estimated on this floorplan (drop in %, with the load of 7,793 and 42,514 instances)
   :header-rows: 1

   * - map
     - VDD
     - VDD_CMB
     - VSS
   * - checkerboard, feeds at D1 and D3
     - 1.93
     - 1.46
     - 3.03
   * - as above, VSS at E1 and E3, VDD_CMB at E2 (present map)
     - 1.93
     - 2.23
     - 2.16
   * - as above, VDD at A1 and A3 in place of A2
     - 1.88
     - 2.23
     - 2.16
   * - as above, VDD_CMB at B1 and B3, VSS at B2
     - 1.88
     - 2.23
     - 2.38

The present map keeps the band's VDD in the middle of row A, where the checkerboard puts it, since a fourth VDD pad
gains only 0.05 points. VDD_CMB has the least margin, at the north-west accumulator SRAM. The estimate must be run
again on the placed design, where each cell's power can stand at its own place.

Running the estimate
--------------------

.. code-block:: sh

   make floorplan ir-estimate
   python3 scripts/power_sources.py --def FINAL.def

``make ir-estimate`` writes ``2_floorplan.odb`` as DEF to ``build/flow/power/`` and runs ``scripts/ir_estimate.py``
on it with the netlist of the same run. ``ir_estimate.py`` fails above 2.4% on any rail and writes a drop map of each rail. It counts the instances in the
netlist that ``--netlist`` names, or finds the flow's own, and fails when there is none. ``--instances`` (always-on
and region counts) and ``--instance-uw`` replace the logic load, and ``--bumps`` takes another map.
