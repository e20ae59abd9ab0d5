Clock skew: the depth of the H-tree and the region gate
=======================================================

Run ``full-10`` rebuilt commit ``1bb989b`` from a clean clone with ``make signoff NUM_CORES=8``. Sign-off passed with
28 checks (the lock is out of reach in a clone), and every figure equals that of the release run ``full-9``: setup
+32.2 ps, hold +0.4 ps, IR drop 1.995%, 74.22 mW, and on extracted parasitics 345.2 ps of insertion delay and 125.6 ps
of skew at the slow corner, 247.8 ps and 99.3 ps at the fast one. Its placement database has the same checksum as that
of ``full-11`` below, so the trials here start from the release placement.

Where the delay goes
--------------------

The table follows the latest register of run ``full-10`` (an accumulator bank on the north edge) through the tree on
the global-route parasitics of its ``5_1_grt`` database, slow corner. Each row gives the arrival at the cell's input
and output and the wire delay to the next cell.

.. list-table:: Latest register, full-10, global route, slow corner
   :header-rows: 1

   * - cell
     - place (um)
     - input (ps)
     - output (ps)
     - wire to next (ps)
   * - root buffer at the pin, ``BUFx24``
     - (74.0, 1.2)
     - 10.5
     - 37.5
     - 10.0
   * - region gate, ``ICGx4``
     - (55.5, 57.9)
     - 47.5
     - 83.1
     - 26.1 (92 um)
   * - region root, ``BUFx24``
     - (76.0, 149.7)
     - 109.2
     - 147.3
     - 6.0
   * - H-tree level 1, ``BUFx16f``
     - (101.4, 158.6)
     - 153.3
     - 178.3
     - 7.8
   * - H-tree level 3, ``BUFx16f``
     - (71.7, 161.6)
     - 186.1
     - 210.7
     - 46.3 (fanout 9, 33 x 69 um)
   * - upper cluster buffer
     - (52.5, 217.2)
     - 257.0
     - 293.8
     - 2.7
   * - lower cluster buffer
     - (53.6, 219.1)
     - 296.5
     - 320.6
     - 2.1
   * - gate copy, ``ICGx4``, 21 registers
     - (52.7, 220.7)
     - 322.7
     - 363.3
     - 4.7

The region's sinks form 462 lower clusters, which the tree builder groups again into 80 upper clusters over up to
200 um. Its H-tree stops once a branch holds 15 sinks or fewer (``CTS-0032``), which for 80 sinks is at level 3. Each
of the 8 level-3 buffers then drives 7 to 14 upper cluster buffers through one net of up to 65 x 69 um, with no
balance inside it. On those nets the arrivals spread by 11 to 40 ps, and the farthest load took 46 ps of wire. The
always-on tree ends the same way at level 4, with up to 30 ps of spread on one net.

Trials on the tree stage
------------------------

Each trial rebuilt the tree stage from the placement of ``full-10`` and ran the flow's global route, both without timing
repair, at 3 or 4 threads, and was measured with the figures of ``scripts/clock_tree_check.py`` on global-route
parasitics.

.. list-table:: Tree trials, global route without repair (insertion / spread of late arrivals / skew, ps)
   :header-rows: 1

   * - trial
     - change
     - slow
     - fast
   * - cts-s1, cts-s2
     - ``-num_static_layers`` 4 and 5
     - 376.4 / 112.9 / 149.8
     - 274.9 / 97.8 / 121.4
   * - cts-s3
     - ``-sink_clustering_levels 1``
     - same tree as cts-s1, stopped
     -
   * - cts-s4
     - ``-sink_clustering_levels 0``
     - 371.8 / 91.1 / 131.3
     - 268.8 / 78.0 / 104.1
   * - cts-s5
     - as cts-s4, region gate ``ICGx8DC``
     - 361.5 / 81.0 / 121.5
     - 268.7 / 78.0 / 104.4
   * - full-10 (for reference)
     - release tree, with the flow's repair
     - 368.0 / 87.3 / 127.8
     - 265.2 / 74.2 / 100.3

Static layers left the H-tree as it was, and so did one clustering level, because the tool clusters a second time
whenever the first clustering leaves more than 400 clusters and the level count is above 0. With the level count at 0,
the H-tree reaches the 462 lower clusters directly and runs six levels deep (569 buffers against 553). The upper
cluster level is gone, and the long level-3 nets with it. The latest path then has a 56 um branch from level 3 to
level 5 (25.6 ps of wire) where it had the 69 um net.

With ``ICGx8DC`` as the region gate, the gate itself takes 22 ps where ``ICGx4`` took 36 ps, and the slew that reaches
the region root over the 92 um trunk is sharper. The larger input of the gate adds 6 ps of wire delay on the root
buffer's net. In all, the latest register comes 10 ps earlier. The fast corner's latest register is a formatter flop
that the gate does not move.

Without timing repair, the unchanged tree (cts-s1) reads 8.4 ps more insertion and 22 ps more skew at the slow corner
than ``full-10`` at global route, with a different earliest register. That difference was not diagnosed. Taking the
offset between cts-s1 and ``full-10``'s extracted figures as it is, cts-s5 would read about 330 ps and 97 ps at the slow
corner and 242 ps and 82 ps at the fast one once extracted. Run ``full-11`` below shows that this offset does not carry
over from one tree to another.

The flow keeps both changes selectable (``KW_CLOCK_CLUSTER_LEVELS``, ``KW_REGION_GATE_CELL``), with the release tree as
the default.

Run full-11
-----------

Run ``full-11`` is ``make signoff NUM_CORES=8 KW_CLOCK_CLUSTER_LEVELS=0 KW_REGION_GATE_CELL=ICGx8DC_ASAP7_75t_SL`` on
commit ``4541420``, restarted at the tree stage on its own synthesis and placement, whose database has the same
checksum as ``full-10``'s. With the flow's repair, the gain is smaller than the trials showed.

.. list-table:: full-11 against full-10, global route with the flow's repair (insertion / spread / skew, ps)
   :header-rows: 1

   * - corner
     - full-10
     - full-11
   * - slow
     - 368.0 / 87.3 / 127.8
     - 360.5 / 79.8 / 120.3
   * - fast
     - 265.2 / 74.2 / 100.3
     - 267.8 / 77.1 / 103.5

The tree stage's hold repair inserted 6,663 buffers against 11,593 in ``full-10``, and left +25.6 ps of setup and
+11.9 ps of hold on placement estimates. Global route ended without overflow and added 216 hold buffers (405 in
``full-10``).

The run was stopped in detailed routing at the end of a session. Its clone was then brought to commit ``f2c94b9``,
whose flow differs from ``4541420`` only in comments, and ``make signoff`` with the same settings went on from detailed
routing (1 h 43 min at 8 threads beside other work, 27.4 GB, no violation left). Sign-off failed on hold alone::

    fail hold/func/FF: -0.003485 ns (at least 0), xbar_tx_credit to u_replicator.credit_in_q$_SDFF_PP0_/D
    fail hold/func_cmb_off/TT: -0.000688 ns (at least 0), scan_in[14] to u_parser.g_slice[0].skid_q[16]$_DFFE_PP_/SI
    fail hold/func_cmb_off/FF: -0.007811 ns (at least 0), xbar_tx_credit to u_replicator.credit_in_q$_SDFF_PP0_/D
    fail hold/scan_shift/FF: -0.003485 ns (at least 0), xbar_tx_credit to u_replicator.credit_in_q$_SDFF_PP0_/D
    SIGNOFF FAIL kwango_moe (not signed off): 27 passed; failed: slack

Each miss is an input port whose budget starts at one port register's clock and ends at another's. On the worst path
the capture register's leaf buffer (``clkbuf_leaf_99_clk``) took 52 ps at the fast corner, against 30 ps for the
launch reference's, so the capture clock came 48 ps after the reference. The flow's hold repair saw that leaf only on
estimates. The ECO stage repairs such misses on the extracted parasitics (ECO record).

.. list-table:: full-11 against full-10, whole run, extracted parasitics
   :header-rows: 1

   * - figure
     - full-10 (release tree)
     - full-11
   * - insertion delay, slow / fast
     - 345.2 / 247.8 ps
     - 341.5 / 249.4 ps
   * - skew, slow / fast
     - 125.6 / 99.3 ps
     - 116.4 / 96.1 ps
   * - spread of late arrivals, slow / fast
     -
     - 78.4 / 71.8 ps
   * - sign-off's clock skew
     - 79.9 ps
     - 71.0 ps
   * - setup slack (func, slow)
     - +32.2 ps
     - +21.5 ps
   * - hold slack (worst)
     - +0.4 ps
     - -7.8 ps (func_cmb_off, fast)
   * - power, clock network
     - 74.22 mW, 13.17 mW
     - 74.36 mW, 13.37 mW
   * - IR drop, worst rail
     - 1.995%
     - 1.989%

The settings take 9.2 ps off the skew at the slow corner and 3.2 ps at the fast one, and the tree stage needs 43%
fewer hold buffers. The skew stays over 80 ps, so the clock tree row stays pending with these figures. Because the
tree misses hold at the ports until the ECO stage has run, the settings stay off by default while ``make signoff``
does not run the ECO.

What is left
------------

On cts-s5 the latest register still sits eight cells from the pin. The pin, the region gate and the region root alone
take 141 ps, with two long wires (the gate 57 um from the root buffer, the region root 92 um above the gate), and the
last stage of gate copies takes 41 ps at a fanout of 21. The always-on side carries two delay buffers (48 ps) to meet
the region. A faster trunk (M6 and M7 with a wider rule, which the flow cannot assign to one net today) and the leaf
balance of attempt 3 toward the lower latest arrival are the next steps. Moving the clock pin to the west edge made
the tree worse (record of the clock pin on the west edge).
