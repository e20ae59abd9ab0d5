Kwango-MoE verification
=======================

Kwango-MoE is checked against a bit-exact reference model written in Python from the Kwango-MoE specification and
the Kwango-MoE interface. The self-checking testbench drives the block's ports and compares what it sees with the
model. Its directed and random runs are listed in the test plan below. The run ``+test=cases`` replays short
transaction descriptions from ``tests/cases/``, whose expected outcomes the model has written beside them.

Reference model
---------------

The model is in ``model/``. It works on integer bit patterns only, so no host floating-point unit can hide a rounding
difference.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/arith.py``
     - ``bf16_mul``, ``fp32_add`` and ``fp32_to_bf16``, the lane and formatter arithmetic of the specification's section
       Arithmetic
   * - ``model/kwango.py``
     - class ``Kwango``, the block at transaction level
   * - ``model/txn.py``
     - reader and replay of transaction descriptions, writer of the expected outcome files
   * - ``model/gen_cases.py``
     - generator of the committed cases in ``tests/cases/``

``fp32_add`` forms the exact sum of its operands as an integer and rounds it once, to nearest with ties to even. A sum
whose magnitude is below 2^-126 is flushed to zero with the sign of the exact sum, and only an exact cancellation or two
zeros of opposite sign give +0. Two negative zeros give -0. Subnormal inputs are read as zero of the same sign,
although the lanes never receive one, because every product and every sum is flushed. Each function can count the corner cases that it meets in an
optional ``collections.Counter``, which the case generator uses to show coverage.

A ``Kwango`` object is fed one token or one returning flit at a time, in the order that you choose.

.. list-table::
   :header-rows: 1

   * - method or attribute
     - behaviour
   * - ``token(tag, bitmap, weights, flits)``
     - accepts a token with four BF16 weights and eight 256-bit flits, and returns its copies in dispatch order
   * - ``receive(expert, tag, flit, combine, data)``
     - takes one return, and returns the result that it completes, or ``None``
   * - ``power_on()``, ``power_off()``
     - the combine side reaching state 3 or state 0
   * - ``reset()``
     - ``rst_n``, which clears the combine state, the counters and ``IRQ_STATUS``
   * - ``copies``
     - every copy sent, as (``dest``, ``tag``, ``flit``, ``combine``, ``data``)
   * - ``results``
     - every result sent, as (``tag``, ``status``, ``flits``, ``sequence``), where ``sequence`` numbers the token's header
       among all accepted headers
   * - ``registers``
     - ``CNT_TOKENS``, ``CNT_RESULTS``, ``CNT_HDR_ERROR``, ``CNT_RX_OFF``, ``CNT_RX_UNMATCHED`` and ``IRQ_STATUS``

The model has no cycles, so it cannot hold a header. A token for a tag whose combine is still open raises ``TagBusy``,
and ``power_off`` with a chunk still open raises ``NotIdle``. You must deliver the missing returns first, as the block
would wait for them. Every return is summed into its row in the order in which you pass it to ``receive``, which stands
for the order of arrival on ``xbar_rx``. A row is counted, not tracked by expert, so a second return from one expert
for a row that is not yet complete is summed with that expert's weight and counts towards the row.

Transaction descriptions
------------------------

A transaction description, ``tests/cases/NAME.txn``, holds one directive a line. A ``#`` starts a comment. Numbers are
decimal, or hexadecimal with ``0x``.

.. list-table::
   :header-rows: 1

   * - directive
     - action
   * - ``power_on``
     - sets ``CTRL.CMB_ON_REQ`` and waits until ``PWR_STATUS`` shows state 3
   * - ``power_off``
     - clears ``CTRL.CMB_ON_REQ`` and waits until ``PWR_STATUS`` shows state 0
   * - ``token TAG BITMAP W0 W1 W2 W3 SEED``
     - sends one token with tag 0 to 31, an 8-bit bitmap, four BF16 weights and a nonzero 32-bit seed
   * - ``wait N``
     - leaves ``src_in`` idle for N ``clk`` cycles

Every file is replayed from reset, with the combine side off and every counter at zero. Each directive starts when the
one before it has finished, so a token is accepted with the combine side on exactly when it follows a ``power_on``
without a ``power_off`` in between. A request for the state already reached returns at once.

The data come from xorshift32. Each draw advances the state as ``x ^= x << 13``, ``x ^= x >> 17``, ``x ^= x << 5``
(all modulo 2^32) and then uses the new state r. An element is the BF16 value {r[31], 112 + r[30:26], r[6:0]}, with
sign r[31], an exponent from 112 to 143 and fraction r[6:0]. A seed of 0 starts the state at 1.

* Token data start the state at SEED and draw flit 0 to 7, and in each flit element 0 to 15, in that order.
* Expert e returns, for every token that it receives, the data drawn in the same way from the state
  SEED ^ (0x9E3779B9 (e + 1) modulo 2^32). Its output does not depend on the flits it was sent. Flit k of that chunk
  answers copy flit k.
* The crossbar model returns the flits in the order in which they were dispatched, with any latency and stalls. Each
  row (tag, flit) therefore receives its experts in ascending order, and its sums are accumulated in that order.

Note that xorshift32 is linear, so the draws of two experts for one token differ by a pattern that does not depend on
the seed. Two experts can only return equal or opposite elements at a few fixed positions, and the generator picks its
cancellation cases there. The elements are never zero, subnormal, infinite or NaN, so those inputs reach the lanes only
through the weights in these files. Infinity times zero is covered by the model tests alone.

The expected outcome, ``tests/cases/NAME.expect``, is written by the model. Its first line is a comment that names the
command.

.. list-table::
   :header-rows: 1

   * - line
     - contents
   * - ``result TAG STATUS F0 F1 F2 F3 F4 F5 F6 F7``
     - one for each result, in the order of the tokens' headers on ``src_in``. STATUS is header bits [15:0] with the tag
       cleared, written ``0x0``, or ``0x100`` for an error. Fk is data flit k as 64 hexadecimal digits, most significant
       first, so element 15 comes first.
   * - ``counters TOKENS RESULTS HDR_ERROR RX_OFF RX_UNMATCHED``
     - the last line, in decimal, the final values of ``CNT_TOKENS``, ``CNT_RESULTS``, ``CNT_HDR_ERROR``, ``CNT_RX_OFF``
       and ``CNT_RX_UNMATCHED``

A token accepted while the combine side is off produces no result line, and the returns of its copies are counted in
``CNT_RX_OFF``. The testbench reads the counters after the crossbar model has returned every copy and every result has
arrived. Results of different tags may leave in any order, so the testbench matches them to the list by tag.
Results of one tag leave in the order of their headers, which is the order in the file.

Regenerating the cases
----------------------

The cases and their outcomes are generated files. To rewrite them, run from the repository root:

.. code-block:: sh

   python3 -m model.gen_cases

To check them without writing, add ``--check``. The command exits with 1 if a file is stale. For a transaction
description that you write by hand, ``python3 -m model.txn tests/cases/NAME.txn`` writes its ``.expect`` file, and
``--check`` compares it.

.. list-table::
   :header-rows: 1

   * - case
     - tokens
     - contents
   * - ``dispatch_only``
     - 16
     - top-1 to top-4, an empty bitmap, five and eight bits and tag reuse with the combine side off
   * - ``topk``
     - 34
     - top-1 to top-4 on all 32 tags with ordinary weights, then a power-down
   * - ``bitmaps``
     - 24
     - empty bitmaps and five to eight bits, each followed by a reuse of its tag, weights beyond the set bits that are
       NaN or infinite, then the same headers with the combine side off
   * - ``tag_reuse``
     - 18
     - one tag six times in a row, two tags alternating with top-4, idle gaps
   * - ``power``
     - 19
     - three power cycles, tags sent while off and reused once on, errors both on and off, repeated requests
   * - ``arith_special``
     - 22
     - signed zeros, infinities, infinity minus infinity, NaN weights, subnormal weights, exact cancellation, ties
   * - ``arith_range``
     - 13
     - products and sums at 2^-126 and 2^128, sums flushed to zero, a BF16 rounding that carries into infinity

The generator chooses the seeds of some tokens by search, so that the cases together reach every corner in
``CORNERS`` of ``model/gen_cases.py``. The model tests fail if a corner is lost.

Model tests
-----------

The model tests need pytest and numpy. Run them from the repository root:

.. code-block:: sh

   python3 -m pytest model/tests

``test_arith.py`` checks hand-computed products, sums and roundings at the ties, the cancellations, the flush boundary
at 2^-126 and the overflow boundary at 2^128, and compares 20,000 random sums with numpy's float32 addition (with
flushed inputs and outputs), 20,000 products with an exact float64 product and 20,000 roundings to BF16 with an
independent rounding. ``test_kwango.py`` checks the model's dispatch, combine, error and counter behaviour, replays every
case against its ``.expect`` file and compares the generator's output with the committed cases.

Test plan
---------

Each run is selected with ``+test=NAME``. Some checks apply in every run. The ports stay quiet in reset, every flit
on ``xbar_tx`` and every result on ``src_out`` is compared with its expected value, no flit leaves without a dispatch
credit, and ``xbar_rx_credit`` never grants more than the receive buffer depth. A header whose buffer slot is occupied
is taken in with at most its first data flit, so the second data flit of a token must not be taken in before the
previous use of its tag has sent its last copy on ``xbar_tx``.

The status column gives the result of ``signoff run signoff/kwango_moe.toml --only lock,design,bench,coverage,mutants``
on RTL commit ``6e91aac``.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - status
   * - ``workload``
     - sustained top-4 traffic with the combine side on. It reports the dispatch and return rates and prints the first
       and last cycle of the peak-load window, in which top-4 dispatch runs at full rate and every return slot and lane
       is busy, for the power analysis.
     - passes
   * - ``traffic``
     - random tokens (empty to eight bits, random tags and weights), a crossbar model with random latency, stalls and
       interleaving across tags, experts and flits, and random ``src_out_ready``. The model receives the returns in the
       order in which the crossbar model delivered them.
     - passes
   * - ``errors``
     - empty bitmaps and more than four bits, each followed by a reuse of the tag, returns for a tag that is not live,
       an expert not in the bitmap or a complete row, returns with ``xbar_rx_combine`` low, the counters, ``IRQ_STATUS``
       bits 0 to 2 and ``irq``
     - passes
   * - ``power``
     - three power cycles with a full-rate return burst after each, returns while off (drop count, credit in the next
       cycle, no new grant at power-up), a regulator that drops its acknowledge late after a power-down and after
       ``rst_n`` alone, a power-down request in every cycle around a header, dispatch-only returns held across a
       power-up and a reuse of their tag, ``CMB_ON_REQ`` changed during each sequence, ``IRQ_STATUS`` bits 3 and 4,
       and two power-downs requested while returns for tags that are not live keep coming, back to back so that the
       receive buffer is full, and one every 8 cycles so that a return meets the closing of the clamps. Each of
       those returns must be counted once, in ``CNT_RX_UNMATCHED`` or in ``CNT_RX_OFF``, and every credit must come
       back, so no return may be left in the region when it is clamped and reset.
     - passes
   * - ``resets``
     - ``rst_n`` alone, ``prst_n`` alone and both, at their minimum lengths, in mid-traffic, from a random start state
       and in each cycle of an APB write, with an access in the first cycle after each reset ends. Ports stay quiet in
       reset, APB accesses end with ``apb_pslverr`` while the ``clk`` domain is in reset, and the 8 return credits are
       granted again after ``rst_n``.
     - passes
   * - ``forward``
     - two returns of one chunk whose FP32 sums round up to a power of two, one binade above the larger product, both
       above the tie and exactly at it (significand products 151 x 217 and 132 x 248, with the smaller product 10 or
       15 places lower), two updates of one accumulator row at every spacing from 0 to 8 return slots, a formatter
       read right after a row's final update, and read slots taken by the formatter with ``FORMAT_WAIT`` at 0, 1 and
       255. With ``FORMAT_WAIT`` at 255, 30 top-4 tokens send their first returns ahead, so the 696 returns that
       follow tag 0's last return need a read in every slot. Tag 0's result must still leave within
       8 (FORMAT_WAIT + 3 slots + 4) + 100 cycles of its last return, which is 2,268 cycles with 4 lanes, while the
       stream is still running.
     - passes
   * - ``cases``
     - replays every ``tests/cases/NAME.txn`` and compares the results and the final counters with ``NAME.expect``
     - passes
   * - ``registers``
     - reset values, writes and reads of every register, read-only registers unchanged by writes, write-one-to-clear
       with an event in the same cycle, unlisted addresses with ``apb_pslverr``, address bits [1:0] ignored,
       ``XBAR_CREDITS`` loaded while ``DISPATCH_EN`` is 0, ``CAPABILITY``
     - passes
   * - ``dispatch``
     - the first flit on ``xbar_tx`` at most 5 cycles after the header, back-to-back top-1 (9 cycles a token) and top-4
       (33 cycles a token) bursts at the crossbar model's largest credit round trip, the stop at zero credits and the
       restart in the cycle after a credit, ``DISPATCH_EN``, copy order and ``xbar_tx_combine``. ``DISPATCH_EN``
       cleared and set again while all 16 credits are at a crossbar that keeps each for 400 cycles: the flits
       outstanding, which the crossbar model counts, must never pass ``XBAR_CREDITS``, and every flit must arrive.
       ``XBAR_CREDITS`` written 0 and 8 with ``DISPATCH_EN`` at 1, tokens waiting and all 63 earlier credits at a
       crossbar that keeps each for 200 cycles: with 0 no flit may leave in the 400 cycles after the write; with 8 no
       flit may leave while 8 or more are outstanding, some must leave once fewer are, and dispatch must finish once
       the value is raised to 16. On the RTL before the mend 120 flits leave in those 400 cycles with 59 to 62
       outstanding, for either value
     - passes
   * - ``scan``
     - ``scan_mode`` holding ``pmu_cmb_req`` high, and ``scan_out`` low in the RTL. An APB read of ``CAPABILITY``
       overtaken by ``rst_n`` in scan mode in each of 12 ``pclk`` cycles, then ``rst_n`` alone: the next read takes 6 to
       10 ``pclk`` cycles. ``scan_mode`` while the regulator withholds its acknowledge, with returns arriving: every
       return dropped with its credit, no result and no unmatched count. Returns held on ``xbar_rx`` through scan mode
       with the combine side on, then ``rst_n``, power-up and traffic, with every RTL assertion enabled
     - passes

Four-state simulation of the netlist
------------------------------------

``scripts/fourstate_sim.sh`` runs the routed netlist in Icarus with the kit's cell models and the project's SRAM
models, and shows that the combine side's state cannot reach an always-on output. The cells on VDD_CMB are taken from
the database by their supply. While the rail is off, every output of those cells is forced to X. Every clamp output
must then be 0, every net that the always-on side reads from the region must be unknown, and no output of the block
other than ``scan_out`` may be unknown at any falling edge of ``clk`` after reset.

At every rail-up, the testbench puts X into every region flop, clock gate latch and SRAM row before it releases the
forces, so the region keeps nothing from an earlier power cycle. From the release to the first edge of the region
clock, every region flop and SRAM output must stay unknown. A region clock gate latch is transparent while its clock
is low, so it may be known only while its CLK is 0 and only at the value of ENA | SE. The clamps must not open before
``pmu_cmb_ack`` has risen and 16 region clock cycles have passed.

The case ``tests/cases/fourstate.txn`` sends a token with the combine side off, powers the side up, sends a top-2
chunk, powers it down, sends a second token while it is off, and powers it up again for a second top-2 chunk on the
same tag. The results and the final counters must match ``tests/cases/fourstate.expect``, which the script first
checks against the reference model. The script also counts the rail-ups and clamp openings in the log, which must
equal the number of power-ups in the case.

To run it on a routed netlist, with the database of the same name beside it, use:

.. code-block:: sh

   FOURSTATE_OUT=build/own/fourstate bash scripts/fourstate_sim.sh RESULTS/6_final.v

Each run ends with three self-tests on altered copies of the netlist, each of which must fail with the listed
report. The script fails if the netlist fails, if an altered copy passes, or if a tool, file or step cannot run.

.. list-table::
   :header-rows: 1

   * - altered copy
     - report that it must give
   * - input B of the ``res_valid`` clamp tied high
     - clamp outputs not held at 0 with the rail off, ``src_out_valid`` unknown
   * - flop ``u_ret_rx.write_pointer[0]`` clocked from ``clk``
     - that flop known before the first region clock edge
   * - the first region clock gate whose ENA comes from always-on cells, through buffers and inverters only, clocked
       from ``pclk``
     - that gate latch known before the first region clock edge without following its enable through a low clock

Note that the gate rule is applied at the release and at the falling edges of ``clk``. A region clock gate clocked
from ``clk`` itself still holds the X of the deposit at the release and is transparent at every falling edge, so the
rule cannot see it, and only the flops that it clocks show the fault. The ``pclk`` self-test is caught only because
``pclk`` falls and rises again within the 10 ``clk`` cycles between the release and the first region clock edge, at
both power-ups of the case. A shorter power-up sequence or another phase of ``pclk`` at the release would hide the
fault, and the script would then fail on that self-test.

The copy with the flop clocked from ``clk`` never finishes the case. It waits at the power-down for the testbench's
limit of 20,000 cycles, about 660 s of the script's 1,200 s time-out, so on a slower machine it can time out, which
fails the script.

Scan entry in four-state RTL simulation
---------------------------------------

The testbench is two-state, starts from zeros and sees only the ports, so it cannot reach the state that a scan shift
leaves, and an open clamp in front of an unpowered region looks the same to it as a closed one. ``make scan-entry``
(``scripts/scan_entry_sim.sh``, Icarus, about a second, part of ``make test``) runs two RTL benches in four states:

* ``kw_apb_xstart_tb.sv`` builds the APB slave, the register file and both reset synchronizers as the top wires them.
  Every flop starts unknown and ``prst_n`` is never asserted. After an 80 ns ``rst_n``, reads of ``CAPABILITY`` and
  ``FORMAT_WAIT`` and a write with read-back of ``FORMAT_WAIT`` must each complete in 6 to 10 ``pclk`` cycles. A
  second round sets the handshake's request high with busy low, the state that a shift can leave, and repeats them.
* ``kw_scan_entry_tb.sv`` runs ``kwango_moe`` with a stand-in for ``kw_cmb`` (``kw_cmb_rail_model.sv``) whose
  outputs are unknown while ``pmu_cmb_ack`` is low. With the combine side off, ``scan_mode`` is held for 400 cycles
  while the regulator withholds its acknowledge. Every clamp output must stay 0, no output port but ``scan_out`` may
  be unknown, the region reset must stay asserted and the region clock must not toggle. The acknowledge then rises,
  ``scan_mode`` falls, and an APB read after ``rst_n`` must complete.

The script fails on a missing tool, a compile error, a time-out or a missing result line, and when the number of
clamps that the bench names differs from the ``kw_clamp`` instances in ``kwango_moe.sv``. Its limits are these.
Icarus takes the else branch of ``if`` on an unknown, so an unknown start can pass where one concrete state fails,
which is why the request-high round is set by hand. Only one ``pclk`` phase and one ``rst_n`` timing are run. The
stand-in counts the rail as on exactly while ``pmu_cmb_ack`` is high. ``scan_en`` stays low, and with ``scan_en``
high the region clock gate's test enable ungates ``cmb_clk`` into the unpowered region whatever ``pmu_cmb_ack`` is
(the clamps and region reset stay closed), so the scan procedure raises ``scan_en`` only after the acknowledge.
Icarus ignores the RTL's assertions, which the testbench runs.

Between the fall of ``scan_mode`` and ``rst_n`` the block runs from whatever the shift left. The ports are not
defined in that window: with returns left in the receive buffer and ``rst_n`` 40 cycles late, the testbench saw 9
and 10 return credits granted. The scan procedure therefore resets the block before functional use, and the
testbench resets it at once.

Mutants that the ports cannot show
----------------------------------

Sign-off's mutation check draws some mutants that change no behaviour at the ports of ``kwango_moe``, so no test can
catch them. They stay as survivors, for the reasons below, which follow from the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - enable of the region clock gate held high
     - The enable is low only in power states 0, 1, 5 and 6, and only after the region has been reset and emptied by
       a power-down or ``rst_n``. A clock that keeps running then clocks a region that is held in reset behind closed
       clamps, which costs power only. Every power-up resets the region for 16 cycles in either case.
   * - clamp pass signal held high
     - Outside states 3 and 4, and in ``scan_mode`` before ``pmu_cmb_ack`` rises, the region is held in reset, so every
       clamped valid, event and idle output is 0 whether the clamps pass or not, and the result data are read only
       with their valid. In the RTL the region has no unpowered state, so
       only the four-state simulation of the netlist, which forces the region's outputs unknown while the rail is
       off, can show an open clamp (its first self-test).
   * - reset value of one entry of the matcher's per-tag count of formatted rows
     - The count is read only for a live tag, and every record clears the count of its tag before the tag is live.
   * - one bit of the formatter's priority mask inverted
     - The mask only decides which of several tags with finished rows the formatter reads first. An inverted bit
       moves one tag ahead of or behind the others in that choice, and when the masked set is empty every available
       tag is eligible again, so no tag waits for ever. Only the order of results across tags changes, and the
       interface leaves that order free.
   * - ``done_tag`` loaded in every cycle instead of at each formatter read
     - ``done_tag`` is used only together with ``done_valid``, and in that cycle both versions hold the tag of the
       read.
   * - result queue slot taken again at every formatter read of a chunk
     - A chunk that already holds a slot names that slot again, which is busy until the chunk has been sent.
   * - ``xbar_tx_flit`` loaded from the buffer read path in every cycle without a cut-through flit
     - The value differs only in cycles with ``xbar_tx_valid`` low, for which the Kwango-MoE interface defines no
       value.
