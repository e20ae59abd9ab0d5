Outline short of a whole bump site, runs util235 and util240
=============================================================

Starting utilization is 50.4% on every run since the clock gates came back (``full-7`` to ``full-12``), against the
specification's 54%, which the project's own check holds to 3 points either way. The flow took the die from whole
50 um bump sites only, and sized it for the combine region at 54%. At an aspect ratio of 1.3 to 1.7 those dies are
150 x 200 um and 150 x 250 um:

.. list-table:: Outlines of whole bump sites for the gated netlist (floorplan figures)
   :header-rows: 1

   * - die
     - core utilization
     - region
     - always-on side
   * - 150 x 250 um
     - 50.4%
     - 58.2%
     - 35.2%
   * - 150 x 200 um
     - about 62%
     - about 79%
     - 

The band along the south edge must be as tall as a dispatch SRAM with a row segment under it, and it holds little
logic besides the four SRAMs (1,306 um2 of always-on cells against 14,062 um2 of cells and macros in the region). So
the always-on side starts near 35%, and any outline with the core at 54% puts the region near 63%.

Change
------

The bumps of the 150 x 250 um die stand at 25, 75 and 125 um across and 25 to 225 um up, each 16 um wide. The top row
of pads ends at 233 um. A die down to 234.1 um tall keeps every pad inside its core, and its north edge stays within
half a pitch of the top row, as on a whole site. The flow now scores the core's utilization, as the specification
states it, leaves out outlines whose region would start above 68%, and can try the sides on a finer step
(``KW_OUTLINE_STEP``). An outline then qualifies when each edge lies within half a pitch of the last row or column of
bump centres and every pad of that row or column lies inside the core. The bump map generator, the power grid script
and the floorplan and hand-off checks use the same rule. The floorplan check was seen to fail on a 150 x 250 um
floorplan whose die was cut to 230 um (a pad over the edge) and to 280 um (an edge 55 um from the top row). With the
default step of one pitch the flow writes the same floorplan as before (``2_floorplan.odb`` of run ``fpbase`` has the
hash of ``full-12``'s, ``27cc15e5``).

The tree stage's scan enable tree stopped on both trial outlines with FLW-0964 (no free place for a repeater between
``kw_scan_enable_aon_2_2`` and a level-1 buffer of the west column). The repeater's path ran up the 8 um west column
within the 3 um halo of the region, where the script only slid points along the path. It now moves such a repeater
across to the nearest clear point on the driver's side, 4 um off the region edge, and logs it. On ``util235`` two
repeaters moved, to (5.1, 112.0) and (5.1, 95.7) um. The fallback acts only where the old search found nothing, so
the default outline's tree is unchanged.

Runs
----

Both trials ran from synthesis (the same netlist as ``full-12``) to global routing at 4 threads each, side by side.

.. list-table::
   :header-rows: 1

   * - run
     - step
     - die
     - core at the floorplan
     - region at the floorplan
     - result
   * - ``util235``
     - 5 um
     - 150 x 235 um
     - 53.6%
     - 63.1%
     - stopped in the tree stage: the legalization after the scan enable tree failed with DPL-0017 on
       ``u_cmb/u_result_q.u_sram.u_macro`` (the placer drops the whole region group when one member can't be
       seated), twice
   * - ``util240``
     - 10 um
     - 150 x 240 um
     - 52.5%
     - 61.4%
     - see below

Not run
-------

The DPL-0017 of ``util235`` was not diagnosed: the cell that could not be seated was not found. Neither outline has
been through the ECO stage or a whole ``make signoff``, so ``KW_OUTLINE_STEP`` stays at one pitch by default and the
utilization row stays pending.
