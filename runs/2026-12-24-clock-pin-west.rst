Clock skew: the clock pin on the west edge
==========================================

The latest registers of the region sit about 141 ps from the ``clk`` pin at the middle of the south edge before
their tree starts: the root buffer at the pin, 57 um of wire to the region gate below the region's south edge, and
92 um of trunk north to the root of the region's tree. The requirements fix the edges of the link, APB and test
ports, not that of the clock. Trial ``cts-w1`` put ``clk`` on the west edge at the height of the region's centre
(y 153.6 um), with the root buffer beside the pin and the region gate in the west column next to it, so that the
gate's trunk runs 64 um east to the region root.

The trial ran the flow from the floorplan through global route with the flow's repair, at 4 threads, on the synthesis
of run ``full-11`` and with its tree settings (one clustering level, ``ICGx8DC`` region gate). It was measured with
the figures of ``scripts/clock_tree_check.py`` on global-route parasitics. Detailed routing, extraction and sign-off
were not run. The flow changes (a pin-side setting in the pin constraints, the region gate's place, the trunk
cells' place and the floorplan check) were not kept.

Result
------

.. list-table:: cts-w1 against full-11, global route with the flow's repair (insertion / spread / skew, ps)
   :header-rows: 1

   * - corner
     - full-11, pin on the south edge
     - cts-w1, pin on the west edge
   * - slow
     - 360.5 / 79.8 / 120.3
     - 386.9 / 111.3 / 151.1
   * - fast
     - 267.8 / 77.1 / 103.5
     - 305.9 / 117.8 / 144.0

.. list-table:: Slow corner by side, global route (latest / mean / earliest early arrival, ps)
   :header-rows: 1

   * - side
     - full-11
     - cts-w1
   * - region, 9,541 sinks
     - 360.5 / 325.9 / 256.4
     - 326.6 / 296.6 / 235.8
   * - always-on, 2,055 sinks
     - 360.5 / 312.0 / 240.2
     - 386.9 / 322.8 / 244.5

The region's branch came 30.7 ps earlier, as planned: the region root's output read 110.2 ps against 140.9 ps, with
13 ps of wire on the 64 um trunk. The always-on tree, however, now starts 92 x 95 um away from its root buffer, and
that net took 60 ps of wire to the always-on tree's root at (94.7, 58.7). One of its level-4 nets then spans
146 x 109 um to a leaf in the east column, with 79 ps of wire, and the latest sink became a register of the return
front end in the east column (``u_ret_front.rx_data[176]``, 386.9 ps). The trunk balance in ``clock_trunk.tcl`` can
only delay the always-on side, which was now the later one, so it placed no delay buffer. The tree stage's hold repair
inserted 12,591 buffers against 6,663.

Moving the pin also moved the result bus ``src_out_data`` lower on the west edge (the IO placer takes one range a
pin), and global placement ran again, so part of the difference is not the tree's. The idea would need the always-on
trunk buffered toward the south band and a balance that can delay the region's side. It was not pursued, and the pin
stays at the middle of the south edge.
