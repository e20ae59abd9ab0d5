Kwango-MoE interface
====================

This is what you see at the ports and registers of ``kwango_moe``. It is written so that a testbench can be built from it
alone. Every number that verification needs is given here once. Sizes and derivations are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 850 MHz (1,176 ps). Clocks every register except the APB slave, and all ten SRAMs.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - engine reset, active low, asynchronous. Resets the ``clk`` domain, including the combine region.
   * - ``prst_n``
     - in
     - APB reset, active low, asynchronous. Resets the ``pclk`` domain only.

Both resets are synchronized on entry, and every register resets synchronously, so the clock must run while a reset is
asserted. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 80 ns, and at least 16 ``clk`` cycles
     - two ``clk`` synchronizer stages, then the ``clk``-domain reset flag must pass two ``pclk`` synchronizer stages so that
       the APB slave sees the ``clk`` domain in reset
   * - ``prst_n``
     - 40 ns (4 ``pclk`` cycles)
     - two ``pclk`` synchronizer stages and the request line of the APB handshake held low for one cycle

What each reset does alone:

* ``rst_n`` alone resets the dispatch path, the return front end, the register file, the power controller and the combine
  region. Every token in flight is lost, and the dispatch buffer contents are left as they were but are marked free. The
  combine side comes out of reset off and clamped, and the power controller then waits for ``pmu_cmb_ack`` to be low
  before it can accept a new power-up request. The count of flits outstanding at the crossbar is cleared, ``XBAR_CREDITS``
  is reset to 16 and ``xbar_rx_credit`` grants the receive buffer depth (8) again, so the crossbar port, which shares
  ``rst_n``, must reset its credit counters too. While ``rst_n`` is low and for up to 4 ``pclk`` cycles after it rises, every
  APB access completes at once with ``apb_pslverr`` high and no effect.
* ``prst_n`` alone resets the APB slave. An access in progress is abandoned (its effect on the register file is either done
  once or not at all), and the ``clk`` domain keeps running. The first access after ``prst_n`` rises completes normally,
  after the register file has seen the handshake request low. An access whose setup phase falls on the first or
  second ``pclk`` edge after ``prst_n`` rises is started from its access phase and takes up to two ``pclk`` cycles
  longer, within the 10 above.
* Both together: as ``rst_n``.

No port accepts a transfer while the logic behind it is in reset. ``src_in_ready``, ``src_out_valid``,
``xbar_tx_valid`` and ``xbar_rx_credit`` are low from the third ``clk`` edge after ``rst_n`` falls until at least the
third ``clk`` edge after it rises (one edge more or less, from the synchronizer), and ``apb_pready`` answers only with an
error as above. ``apb_pready`` is low from the third ``pclk`` edge after ``prst_n`` falls (one edge more or less) until
``prst_n`` rises.

Streams
-------

All stream ports are synchronous to ``clk``, sampled at its rising edge, and registered at the block edge.

Source in (west edge)
~~~~~~~~~~~~~~~~~~~~~

``src_in_valid``, ``src_in_ready`` (out) and ``src_in_data[255:0]`` form a valid/ready stream. A transfer happens in a cycle
with both valid and ready high. ``src_in_ready`` is driven from a register. Once ``src_in_valid`` is high, it and
``src_in_data`` must stay unchanged until the transfer, because the block checks whether a waiting header's tag is
combine busy on the pins one cycle ahead. A token is nine transfers: one header flit
followed by eight data flits. Framing is by count alone, so the first transfer after reset is a header.

.. list-table:: Header flit of a token
   :header-rows: 1

   * - bits
     - field
   * - [4:0]
     - tag, 0 to 31
   * - [15:8]
     - expert bitmap, bit e set for expert e
   * - [31:16], [47:32], [63:48], [79:64]
     - gating weights w0 to w3, BF16
   * - others
     - ignored

Weight wk belongs to the k-th set bit of the bitmap, counted from bit 0 upwards. Weights beyond the number of set bits are
ignored. A data flit holds 16 BF16 elements, element i in bits [16i+15:16i]. Flit k of a token holds elements 16k to
16k+15 of the chunk.

Result out (west edge)
~~~~~~~~~~~~~~~~~~~~~~

``src_out_valid`` (out, from a register), ``src_out_ready`` and ``src_out_data[255:0]`` (out, from registers). Each result is
nine transfers, one header flit and eight data flits, never interleaved with another result.

.. list-table:: Header flit of a result
   :header-rows: 1

   * - bits
     - field
   * - [4:0]
     - tag
   * - [8]
     - error: the token's bitmap had more than four bits set, and the data flits are zero
   * - others
     - zero

Results can leave in any order of tags. Results of two uses of one tag leave in the order of their headers on ``src_in``.

Dispatch to the crossbar (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``xbar_tx_valid``, ``xbar_tx_data[255:0]``, ``xbar_tx_dest[2:0]`` (expert), ``xbar_tx_tag[4:0]``, ``xbar_tx_flit[2:0]``,
``xbar_tx_combine``, all outputs from registers, and the input ``xbar_tx_credit``. Each cycle with ``xbar_tx_valid`` high
sends one flit and spends one credit. Each cycle with ``xbar_tx_credit`` high returns one. The block counts the flits
outstanding at the crossbar, sent and not yet credited, and sends a flit only while that count is below ``XBAR_CREDITS``.
A credit that arrives with no flit outstanding is ignored. The credit round trip is the crossbar's delay from a flit on ``xbar_tx`` to its credit on
``xbar_tx_credit``, plus 4 cycles in the block. With ``XBAR_CREDITS`` at least the round trip, dispatch runs at full
rate. A copy is the eight flits of a token, flit 0 to 7 in order, for one expert. Copies of one token leave in
ascending expert order without interleaving, and tokens leave in the order of their headers. ``xbar_tx_combine`` is the
combine state latched when the token's header was let through to the buffer, the same for every flit of every copy
of the token.

Expert returns (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``xbar_rx_valid``, ``xbar_rx_data[255:0]``, ``xbar_rx_expert[2:0]``, ``xbar_rx_tag[4:0]``, ``xbar_rx_flit[2:0]``,
``xbar_rx_combine`` (inputs) and ``xbar_rx_credit`` (out, from a register). A return is one flit of an expert's output for
(tag, flit), with the combine bit of the copy it answers. The crossbar must hold a credit for each flit that it sends.
After ``rst_n`` the block grants 8 credits, one a cycle, and never grants them again. Then it returns one credit for each
flit that it consumes. Returns may come in any order across tags, experts and flits.

The crossbar port must discard every return that answers a copy sent before the last ``rst_n``, since the block cannot tell
it from a return of a new use of the same tag.

APB (south edge)
----------------

APB3 slave on ``pclk``: ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``. Every access crosses into the ``clk`` domain and takes 6 to 10
``pclk`` cycles. An address that is not listed reads zero, ignores writes and completes with ``apb_pslverr`` high. Accesses
are 32 bits wide, with bits [1:0] of the address ignored.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CAPABILITY``
     - RO
     - 0x0001_0804 (4 lanes)
     - [7:0] lanes, [15:8] receive buffer depth in flits (8), [23:16] version (1)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``DISPATCH_EN``, [1] ``CMB_ON_REQ``
   * - 0x008
     - ``XBAR_CREDITS``
     - RW
     - 16
     - [5:0] flits that the crossbar holds, 1 to 63. Dispatch keeps the flits outstanding at or below it whatever
       ``DISPATCH_EN`` does. A value below the flits outstanding holds dispatch until enough credits are back, and 0
       stops it.
   * - 0x00C
     - ``PWR_STATUS``
     - RO
     - 0
     - [2:0] power state, [4] clamps released (state 3, and state 4 until the clamps close), [5] synchronized
       ``pmu_cmb_ack``
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] header error, [1] return dropped while off, [2] return unmatched, [3] power-up done, [4] power-down done
       (state 5 to 0)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x018
     - ``FORMAT_WAIT``
     - RW
     - 16
     - [7:0] cycles that a finished row waits before the formatter takes a read slot from a returning flit
   * - 0x020
     - ``CNT_TOKENS``
     - RO
     - 0
     - [31:0] tokens let through by the parser, error tokens included
   * - 0x024
     - ``CNT_RESULTS``
     - RO
     - 0
     - [31:0] results sent on ``src_out``
   * - 0x028
     - ``CNT_HDR_ERROR``
     - RO
     - 0
     - [15:0] headers with more than four bitmap bits, saturating
   * - 0x02C
     - ``CNT_RX_OFF``
     - RO
     - 0
     - [15:0] returns dropped because the combine side was not on or ``xbar_rx_combine`` was low, saturating
   * - 0x030
     - ``CNT_RX_UNMATCHED``
     - RO
     - 0
     - [15:0] returns dropped by the tag matcher (tag not live, expert not in the bitmap, row complete), saturating

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its enable, one cycle after the bit. It is driven
from a register in the ``clk`` domain. Writing 1 to a status bit in the same cycle as its event leaves it set. Writes
to read-only registers are ignored without an error. Bits outside the fields read 0 and ignore writes. ``CNT_RESULTS`` counts when the ninth flit of a result leaves.
``DISPATCH_EN`` at 0 also stops the buffer writes and reads of tokens already inside the block.

Power states (``PWR_STATUS[2:0]``): 0 off, 1 waiting for the acknowledge to rise, 2 region reset, 3 on, 4 draining,
5 waiting for the acknowledge to fall, 6 waiting for the acknowledge to be low after ``rst_n``.

Power and test
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``pmu_cmb_req``
     - out
     - request for the VDD_CMB rail, from a register, high in every cycle of ``scan_mode``
   * - ``pmu_cmb_ack``
     - in
     - the regulator's acknowledge, asynchronous, synchronized on entry
   * - ``irq``
     - out
     - interrupt, active high
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_mode``
     - in
     - test mode. Forces ``pmu_cmb_req`` high. While ``pmu_cmb_ack`` is high as well, it opens the clamps and the
       region clock gate and releases the region reset. While ``scan_mode`` is high, the stream, crossbar and APB outputs follow whatever state the registers hold and carry no protocol.
       Reset the block with ``rst_n`` after ``scan_mode`` falls, before functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 scan chains, connected when scan is inserted. In the RTL, ``scan_out`` is tied low.

The regulator handshake is four-phase. The block raises ``pmu_cmb_req`` only while the synchronized ``pmu_cmb_ack`` is low,
and counts the side as on only after it has seen ``pmu_cmb_ack`` high, and as off only after it has seen it low again. The
regulator must keep VDD_CMB stable while ``pmu_cmb_ack`` is high. A test program must wait for ``pmu_cmb_ack`` to rise after
``scan_mode`` is set, before it shifts, and hold it high through the shift.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - place
     - what meets
     - outcome
   * - one tag
     - a header whose tag is still busy (its buffer slot is occupied, or, with the combine side on, its combine is not
       finished)
     - a header whose tag is combine busy waits on ``src_in`` (``src_in_ready`` low) until its combine is done. A
       header whose buffer slot is still occupied is taken in with at most its first data flit, and ``src_in_ready``
       then stays low until the slot is free. Tokens are never reordered.
   * - one accumulator row
     - two returns for the same (tag, flit) from different experts
     - both are summed, in the order in which they arrive on ``xbar_rx``. The order is the crossbar's choice.
   * - one accumulator row
     - a second return from one expert for a row that is not complete
     - summed with that expert's weight and counted towards the row, so a later return for the row is dropped as
       unmatched. The crossbar must not duplicate returns.
   * - one accumulator row
     - a return for a row that has already received as many returns as the bitmap has experts
     - dropped, counted in ``CNT_RX_UNMATCHED``, its credit returned
   * - one buffer slot
     - the replicator reading a token's later copies while the next token arrives
     - the replicator has the port, and ``src_in_ready`` is low until it has finished reading
   * - one SRAM port of an accumulator bank
     - a returning flit and the formatter
     - the flit, unless a finished row has waited ``FORMAT_WAIT`` cycles, in which case the formatter takes the next read
       slot and the flit waits one slot
   * - one dispatch credit
     - the last credit and a flit
     - with no credit left, the buffer stops, and ``src_in`` stops once two data flits wait in the parser. A cut-through flit leaves in the second cycle after the
       credit returns, and a flit read from the buffer in the third.
   * - one register
     - an APB write and a hardware event on ``IRQ_STATUS`` in the same cycle
     - the event wins (the bit stays set)
   * - power request
     - ``CMB_ON_REQ`` cleared during the power-up sequence, or set during power-down
     - the running sequence finishes first, then the controller follows the new value

Error cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bitmap empty
     - no copy is sent. The buffer slot is freed when the eighth flit has been written. With the combine side on, a result
       with normal status and zero data is returned.
   * - bitmap with more than four bits set
     - the token is consumed and counted in ``CNT_HDR_ERROR`` and ``IRQ_STATUS[0]``, no copy is sent, and with the combine
       side on a result with the error bit and zero data is returned
   * - return for a tag that is not live, from an expert not in the token's bitmap, or for a complete row
     - dropped, counted in ``CNT_RX_UNMATCHED`` and ``IRQ_STATUS[2]``, credit returned
   * - return in any power state but 3 and the part of 4 in which a tag is still combine busy, or with
       ``xbar_rx_combine`` low
     - dropped, counted in ``CNT_RX_OFF`` and ``IRQ_STATUS[1]``, credit returned in the next cycle
   * - tag reuse
     - a new header waits on ``src_in`` while the previous use's combine is not done (its eighth row not yet read by
       the formatter), and is held inside the block while the previous use's buffer slot is occupied. Its result can
       still be in the result queue.
