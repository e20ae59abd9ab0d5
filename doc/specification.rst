Kwango-MoE specification
========================

Kwango-MoE is the mixture-of-experts dispatch and combine engine of one accelerator port of a scale-up switch. It takes
tokens from the port's link layer, sends each token's chunk to up to four experts through the crossbar, multiplies the
experts' outputs by their gating weights, sums them in FP32 and returns the rounded chunk to the source. The switch holds
32 of these engines. The combine side sits on its own supply, VDD_CMB, which the board regulator cuts while a pod runs
dense models. The block is one flat level in ASAP7, ``kwango_moe``, clocked at 850 MHz (1,176 ps) at SS, 0.63 V and
100 C.

The ports and registers are specified in the Kwango-MoE interface document. This document gives the behaviour behind them,
the arithmetic, the structure, and the floorplan and clocking.

Normal operation
----------------

After ``rst_n`` the combine side is off, and the engine dispatches only. A token arrives on ``src_in`` as a header and
eight data flits. The parser writes the flits into the dispatch buffer row {tag, flit} and, as they arrive, the replicator
sends the first copy to the lowest expert of the bitmap. Each further copy is read back from the buffer, one flit a cycle.
Every flit takes one dispatch credit. The tag's buffer slot is freed after the last flit of the last copy has been sent.

To combine, software sets ``CTRL.CMB_ON_REQ``. The power controller raises ``pmu_cmb_req``, waits for the acknowledge,
starts the region clock with the region in reset for 16 cycles, releases the reset and then the clamps. From then on each
accepted header also sends a record (tag, bitmap, weights) to the tag matcher, and its copies carry ``xbar_tx_combine``
high. Expert outputs return on ``xbar_rx``. The matcher checks each return against the live records, looks up the weight
of (tag, expert) and passes the flit to the combine lanes. The lanes multiply each element by the weight and add the
product into the FP32 accumulator row {tag, flit}. When a row has received one return from every expert of the bitmap,
its final write lands, the formatter reads the row, rounds it to BF16 and writes it into the tag's result queue slot. When
all eight rows of a chunk are in the queue, the result leaves on ``src_out`` as a header and eight flits.

A tag is busy from the moment its header is let through until its buffer slot is free and, if the token was let
through with the combine side on, until the formatter has read its eighth row. A header whose tag is combine busy waits
on ``src_in``. A header whose slot is occupied is taken in and waits in the parser, and ``src_in_ready`` stays low after
at most one data flit until it is let through.

Throughput
~~~~~~~~~~

With the combine side off, dispatch sends one flit a cycle. A top-k token occupies the buffer port for 8 + 8(k-1)
cycles and one more for the read latency, and the next header is accepted during the reads, so a back-to-back burst of
top-4 tokens takes 33 cycles for 32 flits (1.03 cycles a flit). Back-to-back top-1 tokens take 9 cycles each while no
tag is combine busy, because the next header is taken in directly after the previous token's last data flit. While a
tag is combine busy, a header is checked on the pins before it is taken in, and back-to-back top-1 tokens take 10
cycles each.
A returning flit takes 16/LANES cycles in the lanes. The block is built with 4 lanes (see Sizes), so a returning flit
takes 4 cycles, and sustained top-4 traffic with the combine side on is limited to one dispatched flit every 4 cycles
once all 32 tags are live. The combine-rate target, a ratio of at most 1.05 between the cycles a returning flit takes
and the lanes' 16/LANES, applies to the 4-lane product.

The first flit of the first copy leaves on ``xbar_tx`` at most 5 cycles after the token's header was on ``src_in``,
without contention.

Arithmetic
----------

Formats are IEEE 754 binary32 (FP32) and BF16 (the upper 16 bits of FP32).

* Subnormal inputs (BF16 elements and weights) are read as zero of the same sign.
* The product of an element and its weight is computed exactly and then taken to FP32. Its 16-bit significand always fits.
  A product whose magnitude lies below 2^-126 becomes zero of the product's sign. A product at or above 2^128 becomes
  infinity.
* The first return of a row stores its products as they are. Each later return adds its products to the stored sums, one
  FP32 addition with round to nearest, ties to even, in the order in which the returns arrive on ``xbar_rx``. A sum whose
  magnitude lies below 2^-126 after rounding becomes zero with the sign of the exact sum. The sum of two zeros of
  opposite sign is +0, the sum of two negative zeros is -0, and an exact cancellation gives +0.
* Infinity times zero is NaN. Infinity plus infinity of the other sign is NaN. Every NaN produced or propagated is the
  canonical quiet NaN, 0x7FC0_0000 in FP32 and 0x7FC0 in BF16.
* The formatter rounds each FP32 sum to BF16 with round to nearest, ties to even. A carry out of the largest finite
  exponent gives infinity. A subnormal FP32 value cannot reach the formatter, and would read as zero of its sign.
* A row with no return (a token with an empty bitmap or with an error) reads as +0.

The Python reference model in model/ is bit-exact to these rules.

Structure
---------

.. list-table:: Always-on side (VDD)
   :header-rows: 1

   * - unit
     - function
   * - ``kw_parser``
     - registers ``src_in``, decodes headers, holds a header for a busy tag, writes flits into the buffer, sends records
       to the matcher, latches the combine state of each token
   * - ``kw_dispatch_buf``
     - four ``fakeram_256x64`` macros, one 256-bit row per (tag, flit)
   * - ``kw_replicator``
     - sends the copies in ascending expert order, the first cut through from the parser, owns the dispatch credits
   * - ``kw_apb``, ``kw_regs``
     - APB slave on ``pclk``, register file on ``clk``, one four-phase request and acknowledge handshake between them
   * - ``kw_pwr_ctrl``
     - power state machine, clamp register, region reset, region clock enable, ``pmu_cmb_req``
   * - ``kw_ret_front``
     - registers ``xbar_rx``, owns ``xbar_rx_credit``, drops returns while the combine side is not on
   * - ``kw_result_out``
     - registers the clamped result bus at the west edge and drives ``src_out``
   * - ``kw_clamp``
     - clamp wrapper, a kit AND gate on VDD for each net that leaves the region
   * - ``kw_sync``, ``kw_clock_gate``
     - synchronizer and clock gate wrappers

.. list-table:: Combine side (VDD_CMB, instance ``u_cmb`` of ``kw_cmb``)
   :header-rows: 1

   * - unit
     - function
   * - ``kw_ret_rx``
     - receive buffer of 8 flits. Each pop is returned to the front end as a credit.
   * - ``kw_matcher``
     - arrival counts, live records, weight register file (``fakeregfile_64x64``), flit and formatter scheduling
   * - ``kw_acc_bank`` x 4
     - one ``fakeram_256x128`` each, its rows in flight and its LANES/4 lanes
   * - ``kw_lane`` x LANES
     - BF16 product and FP32 addition in four stages, with the forward path
   * - ``kw_formatter``
     - reads finished rows, rounds to BF16, writes the result queue and sends results
   * - ``kw_result_q``
     - one ``fakeram7_64x256``, eight chunk slots of eight flits

Region boundary
~~~~~~~~~~~~~~~

Every net from ``u_cmb`` to the always-on side passes a ``kw_clamp`` whose held value is 0. The nets into the region need
no clamp.

.. list-table:: Ports of ``kw_cmb``
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - region clock, after the region clock gate
   * - ``rst``
     - in
     - synchronous reset, active high: the region reset or the engine reset
   * - ``rx_push``, ``rx_data[255:0]``, ``rx_expert[2:0]``, ``rx_tag[4:0]``, ``rx_flit[2:0]``
     - in
     - one return accepted by the front end
   * - ``rx_pop``
     - out, clamped
     - one flit left the receive buffer, one credit
   * - ``rec_valid``, ``rec_tag[4:0]``, ``rec_bitmap[7:0]``, ``rec_weights[63:0]``, ``rec_error``
     - in
     - a header record. ``rec_bitmap`` is zero for an error token, and the weights are packed as on ``src_in``.
   * - ``done_valid``, ``done_tag[4:0]``
     - out, clamped
     - the formatter has read the eighth row of the tag, which is no longer combine busy
   * - ``res_valid``, ``res_data[255:0]``
     - out, clamped
     - result flits, header first
   * - ``res_ready``
     - in
     - the west-edge result register can take a flit in this cycle
   * - ``drop_unmatched``
     - out, clamped
     - one return dropped by the matcher
   * - ``idle``
     - out, clamped
     - receive buffer, matcher, lanes, formatter and result queue are empty
   * - ``format_wait[7:0]``
     - in
     - the ``FORMAT_WAIT`` register
   * - ``scan_out_cmb[11:0]``
     - out, clamped
     - ends of the region's scan chains, tied low in the RTL

Accumulator pipeline
~~~~~~~~~~~~~~~~~~~~

Bank m holds elements 2m, 2m+1, 2m+8 and 2m+9 of each row, 128 bits, at address {tag, flit}. The four banks work in
step. With 4 lanes a returning flit takes a slot of 4 cycles, and the lane of bank m takes one element a cycle, 2m,
2m+1, 2m+8 and 2m+9 (element groups 0 to 3). Cycle s is the first cycle of a flit's slot in the banks.

.. list-table::
   :header-rows: 1

   * - cycle
     - SRAM port
     - lane
   * - s
     - read row (skipped for the row's first return)
     - product of group 0
   * - s+1
     - read data arrive
     - stage 1 of group 0, product of group 1
   * - s+2
     -
     - stage 2 of group 0, stage 1 of group 1, product of group 2
   * - s+3
     -
     - stages 3, 2 and 1 of groups 0, 1 and 2, product of group 3
   * - s+4
     -
     - stages 4, 3, 2 and 1 of groups 0 to 3
   * - s+5
     -
     - stages 4, 3 and 2 of groups 1 to 3
   * - s+6
     -
     - stages 4 and 3 of groups 2 and 3
   * - s+7
     -
     - stage 4 of group 3
   * - s+9
     - write the row (128 bits, no mask)
     -
   * - s+12
     - earliest formatter read of the row after its final return
     -

The product cycle multiplies the significands and adds the exponents. Stage 1 takes the product to FP32, selects the
old sum (forward mux) and compares the magnitudes. Stage 2 swaps and aligns the operands. Stage 3 adds or subtracts the
significands and counts the leading zeros of a cancellation. Stage 4 normalizes, rounds and stores the sum in the row
in flight. Group 0 takes the read data in stage 1, and groups 1 to 3 take a copy of them registered in cycle s+1.

Reads fall on the first cycle of a slot and writes on the second, so the port never sees both. A row stays in flight
from its read until the end of cycle s+12, three cycles after its write has landed, because an update of the same row
that read the SRAM at s+8 takes the old value of its last element group at s+12. Each bank keeps every row in flight
(address and sums). The choice of source is made at the start of a slot and held for the whole slot: the newest older
row in flight with the same address, and the SRAM read data only where there is none. A row's first return adds its
products to -0, which stores them exactly. Updates of one element can be 4 cycles apart, which is exactly the add
latency, so the loop is the four add stages with the forward mux in the first.

The 8-lane build, which is not the product, keeps a slot of 2 cycles and a 2-stage add (stages 1 and 2 in the first
cycle, 3 and 4 in the second). Its row is written in cycle s+5, stays in flight until the end of cycle s+6 and is read
by the formatter in cycle s+6 at the earliest.

The receive buffer holds the tag, flit and expert of its oldest return in registers. The matcher looks up that return
(live flag, bitmap, arrival count and weight) in cycle s-2 and decides in cycle s-1 whether the slot goes to the flit,
to a formatter read, or whether the flit is dropped. Each bank gets its own registered copy of the decision. A tag
becomes live in the third cycle after its record arrives (two weight writes, then the table update), and a return that
reaches the matcher earlier is dropped as unmatched. The record of a token accepted in state 3 reaches the matcher no
later than the cycle in which the token's first flit leaves on ``xbar_tx``, so no return can arrive before its record.

A tag whose expected count is zero (an empty bitmap, or more than four bits set) has all eight rows finished when its
record reaches the matcher. The formatter writes +0 for every row without a return and does not read the accumulator.
Complete chunks leave the result queue in the order in which the formatter read their eighth rows.

A row's first return writes its products without a read, which leaves a read slot free. A row is finished when its
final write has landed. The formatter reads a finished row in all four banks at once, in a free read slot, or after the
row has waited ``FORMAT_WAIT`` cycles in the next read slot, and then the next flit waits one slot. The matcher picks
the row in two registered steps, first the tags with a finished row and the lowest such row of each, then one of those
tags. The bank therefore reports a row's final update in cycle s+7, before the write lands, and the earliest read of a
row is in cycle s+12 of its final update. The matcher compares the wait with ``FORMAT_WAIT`` one cycle ahead, and the
register's value reaches the region through one more register, so a changed value applies from the third cycle after
the change. The formatter takes a result queue slot for the chunk when it reads the chunk's first finished row, and
``done_valid`` leaves in the cycle of the read of the eighth row. The result queue's single port gives formatter writes
priority over the sender's reads, and the sender still gets at least every other cycle. A queue slot is free again from
the second cycle after the sender has read its eighth flit. ``rx_pop``, ``drop_unmatched`` and ``idle`` leave the
region from registers.

Power sequences
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - code
     - outputs
     - leaves when
   * - wait for the acknowledge to be low after ``rst_n``
     - 6
     - clamped, region in reset, clock gated, ``pmu_cmb_req`` low
     - synchronized ``pmu_cmb_ack`` low, to off
   * - off
     - 0
     - as above
     - ``CMB_ON_REQ`` set and the acknowledge low, to 1
   * - wait for the acknowledge to rise
     - 1
     - ``pmu_cmb_req`` high
     - acknowledge high, to 2
   * - region reset
     - 2
     - clock on, region in reset for 16 cycles, then out of reset for 2 cycles
     - to 3, releasing the clamps
   * - on
     - 3
     - region running, unclamped
     - ``CMB_ON_REQ`` clear, to 4
   * - draining
     - 4
     - new headers wait. Returns with ``xbar_rx_combine`` high still enter the region while any tag is combine busy,
       since a return left out would keep its tag busy and hold the controller in this state. Once every busy bit is
       clear, returns are dropped and counted in ``CNT_RX_OFF``.
     - no record in flight, every combine busy bit clear and the region idle: clamp, reset the region, gate its clock,
       clear the busy bits, drop ``pmu_cmb_req``, to 5
   * - wait for the acknowledge to fall
     - 5
     - clamped, region in reset, clock gated
     - acknowledge low, to 0

No header is taken in during states 1, 2, 4 and 5, and a header taken in just before such a state waits in the parser
until state 0 or 3. A header let through in state 0 or 6 is dispatched with ``xbar_tx_combine`` low and sends no
record. A header let through in state 3 sends a record and marks its tag combine busy. A header waiting in the parser
is never let through in state 4, so the drain check needs no term for it. A drain does not end while ``DISPATCH_EN``
is 0 and a token let through in state 3 still has copies to send.

Clamps and crossings
~~~~~~~~~~~~~~~~~~~~

The clamps are ``AND2x2_ASAP7_75t_R`` gates on VDD whose second input is the clamp pass signal, driven from an always-on
register. ``scan_mode`` forces ``pmu_cmb_req`` high. Only while the ``pmu_cmb_ack`` pin is high as well do the clamps
pass, the region reset release and the region clock gate open, so the clamps stay closed and the region stays reset
and unclocked until VDD_CMB is up. The pin itself qualifies them, because its synchronizer is on a scan chain and
would change during the shift. The region's chains then shift through the open clamps with the rail on.

The clock-domain crossings are the APB handshake and the asynchronous inputs ``rst_n``, ``prst_n`` and ``pmu_cmb_ack``,
each through a two-stage ``kw_sync``. The handshake's request carries address, write flag and write data, which are held
while the request is high. The acknowledge carries the read data, which are held while the acknowledge is high.

Sizes
-----

The number of lanes was set at the first synthesis of the full RTL, at the slow corner with the clock at 1,176 ps
(ORFS synthesis, ``build/flow`` runs ``base`` and ``lanes4``). The plan asks for about 48,000 instances and accepts 4 to 8
lanes. With 8 lanes the netlist had 62,537 cells (54,899 in ``u_cmb``), and with 4 lanes 49,988, which is nearer, so
``LANES`` is 4.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - lanes
     - 4, one element a cycle each, one in each accumulator bank
   * - cells at first synthesis
     - 49,988 (4 lanes), 62,537 (8 lanes)
   * - cells at synthesis of the frozen RTL
     - 51,330 (4 lanes) with 148 inferred clock gates over 65.7% of the flops (run ``full-7``), against 68,268 with
       register enables as multiplexers (design review, R3-1)
   * - cell and macro area at first synthesis
     - 16,574 um2 (4 lanes), 18,190 um2 (8 lanes)
   * - SRAMs
     - 4 x ``fakeram_256x64``, 4 x ``fakeram_256x128``, 1 x ``fakeregfile_64x64``, 1 x ``fakeram7_64x256``
   * - tags
     - 32, one buffer slot and one set of accumulator rows each
   * - receive buffer
     - 8 flits
   * - dispatch credits
     - 16 after reset, 1 to 63
   * - result queue
     - 8 chunk slots of 8 flits

RTL freeze
----------

The RTL is frozen at commit ``33b3421`` (2026-12-23), after the first full pass through layout and the whole sign-off
run. After the freeze, a change to ``rtl/`` needs a reason from a report, a review or a failing test, and its commit
message gives that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Files
     - Change
     - Reason
   * - ``kw_matcher.sv``, ``kw_formatter.sv``
     - The matcher's bitmap, expected-count and row-count tables and the formatter's row counts are packed vectors,
       written through loops over constant indices.
     - As unpacked arrays, synthesis made them memories, folded the head tag, head flit and queue write address
       registers into their read ports and added 11 unreset copies of those registers. The copies start apart from
       the originals after power-up, which the sign-off rtl check of run ``full-3`` found as 3 differences from the
       RTL in cycle 2561.
   * - ``kw_replicator.sv``
     - The replicator counts the flits outstanding at the crossbar whatever ``DISPATCH_EN`` is, grants against
       ``XBAR_CREDITS`` less that count, and spends a credit in the cycle after it returns only while the flits
       outstanding before it were not above ``XBAR_CREDITS``.
     - A pause of ``DISPATCH_EN`` with flits at the crossbar, or ``XBAR_CREDITS`` lowered below the flits
       outstanding while credits returned, let dispatch overfill the crossbar, and 0 did not stop it. Testbench run
       ``dispatch`` fails on each earlier RTL.
   * - ``kw_apb.sv``
     - The handshake's request and busy flops clear whenever the ``clk`` domain is seen in reset.
     - A request left high by scan shift survived ``rst_n``, and the APB port then never answered. ``make scan-entry``
       fails on the earlier RTL.
   * - ``kw_pwr_ctrl.sv``, ``kwango_moe.sv``
     - In ``scan_mode`` the clamps, region reset and region clock gate open only while ``pmu_cmb_ack`` is high.
     - ``scan_mode`` alone opened them while VDD_CMB was still off. ``make scan-entry`` fails on the earlier RTL.
   * - every module with assertions
     - Assertions are disabled while ``scan_mode`` is high.
     - Capture in ``scan_mode`` can leave any state, and a legal scan sequence stopped the simulation. Testbench run
       ``scan`` fails on the earlier RTL.
