Clock skew: three attempts on the gated tree
============================================

The specification asks for at most 350 ps of core-clock insertion delay and 80 ps of skew.
``scripts/clock_tree_check.py`` takes skew from the latest late arrival to the earliest early one over every
register and SRAM clock pin, with the 5% derate on both sides and no pessimism removal. At 345 ps of insertion
the derate alone accounts for about 35 ps, so the late arrivals must lie within about 45 ps of each other.

Each attempt started from the placement of run ``full-7`` and was judged at global route. Global-route
parasitics read higher than the extracted ones. On ``full-7`` itself they gave these figures:

.. list-table:: Global route against extraction, run full-7
   :header-rows: 1

   * - corner
     - parasitics
     - insertion (ps)
     - spread of late arrivals (ps)
     - skew (ps)
   * - slow
     - extracted (sign-off)
     - 345.2
     - 87.9
     - 125.6
   * - slow
     - global route
     - 372.1
     - 91.5
     - 131.7
   * - fast
     - extracted (sign-off)
     - 247.8
     - 75.2
     - 99.3
   * - fast
     - global route
     - 268.3
     - 77.4
     - 103.5

Global route therefore reads about 27 ps more insertion at the slow corner, and 4 to 6 ps more skew.

Where the spread comes from
---------------------------

Each register lies one cell below a leaf of the tree: a gate copy (``ICGx4``), a pad buffer (``BUFx4f``) or, for
an SRAM, a ``BUFx16f``. On ``full-7``'s extracted parasitics the inputs of these 1,383 last-stage cells arrive
from 238 to 303 ps, and the last stage itself takes 15 to 48 ps, growing with its fanout (1 to 27 registers). The
late registers sit behind copies with 11 to 21 registers, on leaves that arrive after 295 ps, in the accumulator
banks along the north edge, farthest from the region gate at the south edge. The early ones are small groups on
leaves near the region's and the always-on tree's roots. The tree builder balanced the leaves on placement
estimates, which give clock nets no wire delay, so the 65 ps between leaves is clock wire.

Attempt 1: gate copies at the leaves, trunk balanced on extraction (run full-7)
-------------------------------------------------------------------------------

Described in the clock gating record. It brought the insertion delay within 350 ps (345.2 ps) and left 125.6 ps of
skew at the slow corner and 99.3 ps at the fast one.

Attempt 2: size the last stage by its load and arrival (cts-b1)
---------------------------------------------------------------

``flow/scripts/clock_balance.tcl`` in its first form tried every size of each last-stage cell (``ICGx1`` to
``ICGx8DC``, ``BUFx2`` to ``BUFx16f``, with at most 120 ps of slew at the registers) on global-route parasitics,
and kept the one whose registers came nearest the latest arrival that the slowest cell could reach.

.. code-block:: text

   clock balance: before: sinks from 274.6 to 373.6 ps, spread 99.0 ps
   clock balance: pass 1, 1374 cells resized: sinks from 274.1 to 367.6 ps, spread 93.5 ps
   clock balance: after legalization, rerouted: sinks from 276.2 to 368.3 ps, spread 92.2 ps

Sizing moves a last-stage cell by about 25 ps at most, which cannot take up 65 ps between leaves. The spread fell
by 7 ps only.

Attempt 3: delay buffers on early branches and cells (cts-b5, cts-b6, cts-bal2)
-------------------------------------------------------------------------------

The script now upsizes only the last-stage cells within 25 ps of the latest, then sets the latest arrival as the
target and walks the tree from the root. Where every register below a net arrives early, a chain of
``BUFx12_ASAP7_75t_SL`` is put between the net's driver and its loads. Below that, each last-stage cell gets a chain
of ``BUFx2_ASAP7_75t_SL`` ahead of it for the room that is left. A buffer's delay cannot be measured before its net
is routed, so the buffers go in by an expected delay (21 ps at a cell, 24 ps on a branch), the round is legalized
and routed again, the delay that the round's buffers added is measured, and the next round starts from there.

The first form measured each buffer right after it went in, when the new net had no route yet. That read each
buffer as a few picoseconds, inserted 1,910 of them, and after routing the latest register came 117 ps past the
target (cts-b3, 142.8 ps of spread). Rounds on routed nets fixed that. Legalization in the crowded region then moved
some single ``BUFx2`` up to 15 um from its gate copy, which added 50 ps there (cts-b5), so later rounds also take a
buffer away from a cell that lies more than half a buffer past the target.

.. code-block:: text

   cts-b6 (full-7's tree stage, balanced afterwards; five rounds)
   clock balance: 112 cells upsized: sinks from 274.6 to 363.0 ps, spread 88.4 ps
   clock balance: round 1: 0 delay buffers removed, 738 added toward 363.0 ps: sinks from 348.1 to 404.3 ps, spread 56.2 ps
   clock balance: round 2: 127 delay buffers removed, 23 added: sinks from 340.8 to 381.1 ps, spread 40.2 ps
   clock balance: round 4: 38 delay buffers removed, 8 added: sinks from 344.2 to 382.6 ps, spread 38.3 ps
   clock balance: round 5: 10 delay buffers removed, 18 added: sinks from 337.0 to 382.2 ps, spread 45.3 ps

Run ``cts-bal2`` put the balance into the tree stage itself (``KW_CLOCK_BALANCE=1``, four rounds without the
removal step), ahead of timing repair, and went on through the flow's global-route stage with its repair. The
stage's repair then left +25.1 ps of setup and +7.2 ps of hold on placement estimates, with 10,154 hold buffers
against 11,593 in ``full-7``.

.. list-table:: Attempt 3 at global route (cts-bal2) against full-7 at global route
   :header-rows: 1

   * - corner
     - figure
     - full-7
     - cts-bal2
   * - slow
     - insertion (ps)
     - 372.1
     - 397.3
   * - slow
     - spread of late arrivals (ps)
     - 91.5
     - 50.1
   * - slow
     - skew (ps)
     - 131.7
     - 101.6
   * - fast
     - insertion (ps)
     - 268.3
     - 283.3
   * - fast
     - spread of late arrivals (ps)
     - 77.4
     - 49.0
   * - fast
     - skew (ps)
     - 103.5
     - 81.1

With the offset that ``full-7`` showed, attempt 3 would read about 96 ps of skew and 370 ps of insertion at the
slow corner once extracted (an estimate, nothing was routed in detail). It halves the spread but raises the insertion
delay past 350 ps, since every branch is brought up to the latest leaf and the rounds overshoot it by 20 to 30 ps.
The balance therefore stays in the flow switched off (``KW_CLOCK_BALANCE ?= 0``), and no full run carries it.

A fourth trial, run on ``full-7``'s tree stage only (cts-b7), first let ``repair_clock_nets -max_wire_length 50``
buffer the long clock wires and gave the region gate an ``ICGx8DC``. The resizer's repeaters on the trunk put the
latest register at 547.5 ps before any balance, so the trial was stopped.

What limits the tree
--------------------

The latest leaves set both figures: the accumulator banks along the north edge are clocked through the region gate
at the south edge, about 160 um of trunk and five buffer levels away, and arrive near 345 ps extracted with no slack left
for balancing. Meeting 350 ps and 80 ps together needs a faster path to those leaves first (the region gate nearer
the region's middle, or its trunk on M6 and M7 with a wider rule), then the balance of attempt 3 toward that lower
target, with finer steps than one ``BUFx2`` (about 21 ps). Neither was run.

Not run
-------

No attempt went through detailed routing, so no attempt has extracted figures. The estimate of 96 ps and 370 ps
takes ``full-7``'s offset between global route and extraction as it is. Timing of ``cts-bal2`` was read on the tree
stage's placement estimate only.
