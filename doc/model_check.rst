Kwango-MoE model checks
=======================

The tag and credit protocol of Kwango-MoE and the accumulator bank pipeline are checked with two Murphi models in
``formal/``, run by rumur. The protocol model follows every message between the source, the parser, the crossbar, the
combine region and the power controller. The pipeline model follows one accumulator bank cycle by cycle. Both are small,
so each counterexample is a short trace that you can turn into a directed test.

Running the models
------------------

You run all four checks with ``formal/run_models.sh`` (or ``make model``). For each run the script generates the
verifier with rumur on 2 threads, compiles it with ``cc -O2 -mcx16``, runs it with a limit of 300 s and prints the states
explored. It exits non-zero if a run fails, does not build, or reaches the limit. The outputs and the full traces are
placed in ``build/model/``.

.. list-table::
   :header-rows: 1

   * - run
     - model and constants
   * - ``kw_protocol``
     - ``kw_protocol.m``, ``rst_n`` possible in every state
   * - ``kw_protocol_no_reset``
     - ``kw_protocol.m`` with ``RESET_IN_ANY_STATE`` false, for the deadlock and liveness checks
   * - ``kw_acc_pipeline``
     - ``kw_acc_pipeline.m``, 8 lanes (2-cycle slots)
   * - ``kw_acc_pipeline_lanes4``
     - ``kw_acc_pipeline.m`` with ``LANES`` set to 4 (4-cycle slots)

Each rule that the design depends on is a boolean constant at the top of its model. To see what fails without a rule,
give the script a copy with the constant changed, for example::

   formal/run_models.sh --out /tmp/check --set COMBINE_LATCHED=false kw_protocol

The script then reports ``FAIL`` with the failed assertion and exits with 1. The counterexamples below were produced
this way.

Protocol model
--------------

The model holds the source, the parser with its buffer slots, the replicator and the dispatch credits, a crossbar port
with its experts, the return front end and its credits, the receive buffer, the matcher's live records and rows, the
formatter and result queue, the power controller with states 0 to 6 and a regulator. Every transfer is one atomic step,
and steps of different units interleave freely, which covers any latency and any stall of the links and synchronizers.

The regulator raises ``pmu_cmb_ack`` with the rail after ``pmu_cmb_req`` rises. Once it has seen the request fall it
completes the power-down (acknowledge low, rail off) whatever the request does meanwhile. Software requests are folded
into the two transitions that sample ``CMB_ON_REQ`` (0 to 1 and 3 to 4). The crossbar keeps its experts' outputs as an
unordered set, so returns come back in any order across tags, experts and flits.

Ghost state tags every copy in the crossbar as combine low, belonging to the tag's live use, or belonging to an earlier
use, and records which results each tag owes the source. The design never reads these fields.

.. list-table:: Size
   :header-rows: 1

   * - item
     - model
     - design
   * - tags
     - 2 (symmetric)
     - 32
   * - experts
     - 2
     - 8
   * - flits per chunk, rows per tag
     - 2
     - 8
   * - bitmaps
     - empty, expert 0, both, more than four bits
     - any 8-bit value
   * - dispatch credits
     - 1
     - ``XBAR_CREDITS``, 16 after reset
   * - receive buffer and return credits
     - 1
     - 8
   * - expert output places in the crossbar
     - 2
     - crossbar's choice
   * - result queue slots
     - 2 (symmetric)
     - 8

.. list-table:: Checks
   :header-rows: 1

   * - check
     - kind
   * - one owner per buffer slot, one owner per queue slot, busy bit set exactly while the tag's record is in flight or
       live
     - invariants
   * - dispatch credits and return credits conserved, never more return credits than receive buffer entries
     - invariants and assertions
   * - rail on in power states 2, 3 and 4
     - invariant
   * - every return reaching the matcher is for a live tag, an expert of its bitmap, an incomplete row and the live use
     - assertions
   * - each product summed exactly once, every row read by the formatter holds exactly its bitmap's products (none for
       an empty or error token), the status is right
     - assertions
   * - every token accepted in state 3 gets its result before power-down, results of one tag leave in header order
     - assertions
   * - no deadlock, and from every state the engine can drain with all credits home
     - rumur deadlock detection and a liveness property
   * - copies with combine low while the side is on, two results owed by one tag, both queue slots complete, a
       power-down with returns in the crossbar, an error token owed a result
     - covers (a cover never reached fails the run)

Because ``rst_n`` empties the engine, every state can reach an empty engine through it. The liveness property and the
deadlock check are therefore only meaningful in ``kw_protocol_no_reset``.

What the protocol model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The APB slave, its handshake and ``prst_n``, the registers, counters and interrupts.
* Element values and arithmetic. A row holds the set of experts summed into it.
* Cycle timing. The pipeline model covers the accumulator schedule, and cut-through and throughput are measured by the
  testbench.
* The clamps and the region clock gate, which appear only as the region being reset and cleared.
* Scan forcing. ``scan_mode`` forces ``pmu_cmb_req`` and, once ``pmu_cmb_ack`` is high, opens the clamps and
  releases the region reset, which is a test mode and not part of the protocol. The scan shift simulation covers it.
* A header waiting on ``src_in`` for a busy tag. The model lets the source offer another header instead. The liveness
  property requires every tag to become free, so a waiting header is always accepted in the end.
* A header record still in flight when the next header is accepted, which the RTL's timing excludes (the record takes
  a few cycles, a token nine).
* Two returns waiting in the receive buffer at once. With 2 dispatch credits and 2 receive buffer entries the model had
  9.6 million states and took 380 s, over the 300 s limit, so both are 1. Credits still run out and flits still wait for
  them. What the cut loses is a receive buffer holding several returns when power-down is requested, which the
  testbench's power-down tests must cover.

Pipeline model
--------------

The model holds one accumulator bank for two rows, with the SRAM, the rows in flight with their address and per-group
sums, the forward mux and the formatter's reads. Each step is one clock cycle. At every slot start the bank either
takes a returning flit for one of the rows or not, so the model covers every spacing of updates, 0 to 8 slots and
beyond. Each row gets four returns (top-4). A sum is the count of each return's product in it, so a lost or doubled
product is seen at once.

At 8 lanes a slot is 2 cycles and has two element groups. At 4 lanes a slot is 4 cycles with four groups. Group g of a
flit in slot s has its product at s+g, its first stage (forward mux) at s+g+1 and its last add stage at
s+g+ADD_STAGES (2 at 8 lanes, 4 at 4 lanes). The row is read at s (skipped for the row's first return) and written at
s+5 at 8 lanes, s+9 at 4 lanes. The model also checks that a row is written only after its last sum. The first stage takes
the old value from the newest older row in flight with the same address, else from the read data, else zero for a
first return.

The formatter may read a finished row in any slot start in which the flit does not read the SRAM. A slot that the
formatter takes from a waiting flit after ``FORMAT_WAIT`` is a slot without a flit, which the stimulus already
produces, so every ``FORMAT_WAIT`` value is covered.

The model checks that each write holds every earlier return of its row exactly once, that a forwarded sum has been
computed, that the formatter reads every return of a row exactly once, that the SRAM port is used at most once a cycle
and read only at slot starts, and that both rows reach the result queue.

It leaves out the other three banks (they work in step), FP32 values and rounding, the matcher's choice among tags,
and a row's later uses. The forward of a row from an earlier use cannot happen, because the protocol model shows that
a tag is reused only after all its rows have been read.

Results
-------

Runs with rumur v2025.02.02 on 2 threads, from ``formal/run_models.sh`` (3 min 33 s in all):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time
   * - ``kw_protocol``
     - pass
     - 2,633,377
     - 15,543,812
     - 99 s
   * - ``kw_protocol_no_reset``
     - pass
     - 2,631,603
     - 12,903,519
     - 103 s
   * - ``kw_acc_pipeline``
     - pass
     - 960
     - 1,726
     - below 1 s
   * - ``kw_acc_pipeline_lanes4``
     - pass
     - 1,920
     - 2,686
     - below 1 s

Decisions
---------

Writing the models required these rules. Each is in the specification or the interface document, and each has a
constant whose counterexample is listed below.

* The combine bit of every copy is the one latched when the token's header was accepted, also when the side powers up
  while the copies are sent (``COMBINE_LATCHED``).
* The crossbar port discards every return of a copy sent before the last ``rst_n``. The model treats this as an
  assumption about the crossbar (``XBAR_DISCARDS_OLD``).
* A token's header record reaches the matcher no later than the cycle in which its first flit leaves on ``xbar_tx``
  (``RECORD_BEFORE_COPY``).
* A tag with an expected count of zero (empty bitmap, or more than four bits) has all its rows finished when its
  record reaches the matcher (``ZERO_EXPECTED_FINISHES``), and the formatter gives +0 for a row without an arrival
  instead of reading the accumulator (``EMPTY_ROW_READS_ZERO``). An error token's result has the error bit.
* The return front end passes returns with ``xbar_rx_combine`` high in power states 3 and 4 (``DRAIN_ACCEPTS_RETURNS``).
* Power-down waits for the header record in flight and the always-on busy bits, not only for the region to be idle
  (``DRAIN_SEES_ALWAYS_ON``).
* Return credits are granted once after ``rst_n`` and never at a power-up (``GRANT_ONCE``).
* Complete chunks leave the result queue in the order in which their eighth rows were read (``RESULTS_IN_ORDER``).
* The controller leaves states 5 and 6, and raises ``pmu_cmb_req`` in state 0, only with the acknowledge low
  (``WAIT_ACK_LOW``).
* A row stays in the bank's rows in flight one cycle after its write has landed at 8 lanes (to the end of s+6), and
  three cycles at 4 lanes (to the end of s+12) (``IN_FLIGHT_UNTIL``).
* The forward mux takes the newest older row in flight (``FORWARD_NEWEST``), and a row counts as finished only when its
  final write has landed (``FINISH_AT_WRITE``).

Counterexamples and tests
-------------------------

Each counterexample below comes from the named run with one constant changed. The test in the last column is the
directed testbench test that covers it.

.. list-table::
   :header-rows: 1

   * - constant
     - what fails
     - trace
     - test
   * - ``COMBINE_LATCHED=false``
     - return for a tag that is not live (``kw_protocol``)
     - A top-1 token for tag 0 is accepted in state 0. The side powers up before its flits leave, so they carry combine
       high. Their return reaches the matcher, which has no record for the tag. Had the tag been reused in state 3, the
       return would have been summed into the new use.
     - ``+test=power`` (copies held across a power-up)
   * - ``XBAR_DISCARDS_OLD=false``
     - return for a tag that is not live (``kw_protocol``)
     - A copy of tag 1 with combine high is at its expert when ``rst_n`` is asserted. The side is powered up again and
       the old return arrives.
     - ``+test=resets`` (experts not reset)
   * - ``RECORD_BEFORE_COPY=false``
     - return for a tag that is not live (``kw_protocol``)
     - A top-1 token is accepted in state 3 and its first flit is sent and returned before its record reaches the
       matcher.
     - none yet: the testbench's experts answer after at least 5 cycles
   * - ``ZERO_EXPECTED_FINISHES=false``
     - deadlock (``kw_protocol_no_reset``)
     - An empty bitmap is accepted in state 3 and software then requests power-down. The rows never finish, the tag
       stays busy, and the controller waits in state 4 for ever.
     - ``+test=errors``
   * - ``EMPTY_ROW_READS_ZERO=false``
     - formatter read a row that this use never wrote (``kw_protocol``)
     - An empty bitmap is accepted in state 3 and the formatter reads the accumulator row, which holds an earlier use's
       sums.
     - ``+test=errors``
   * - ``DRAIN_ACCEPTS_RETURNS=false``
     - deadlock (``kw_protocol_no_reset``)
     - A top-1 token is accepted in state 3 and power-down is requested. Its returns arrive in state 4 and are dropped,
       so the tag never finishes.
     - ``+test=power``
   * - ``DRAIN_SEES_ALWAYS_ON=false``
     - a token accepted with the combine side on lost its result (``kw_protocol``)
     - An empty bitmap is accepted in state 3 and power-down is requested at once. The region is idle because the record
       has not arrived, so the side is switched off.
     - ``+test=power`` (power-down around a header)
   * - ``GRANT_ONCE=false``
     - return credits conserved (``kw_protocol``)
     - The front end grants its credit after ``rst_n`` and grants it again at the power-up, so the crossbar holds more
       credits than the receive buffer has entries.
     - ``+test=power`` (three power cycles)
   * - ``RESULTS_IN_ORDER=false``
     - results of one tag out of header order (``kw_protocol``)
     - Two uses of tag 0 complete in queue slots 0 and 1 while the source does not read, and slot 1 is sent first.
     - ``+test=traffic``, ``+test=cases`` (tag_reuse)
   * - ``WAIT_ACK_LOW=false``
     - rail on while the region runs (``kw_protocol``)
     - ``rst_n`` is asserted while the rail is on. The controller powers up on the acknowledge that is still high while
       the regulator is powering down.
     - ``+test=power``, ``+test=resets``
   * - ``IN_FLIGHT_UNTIL=WRITE_AT``
     - old value read from a row never written (``kw_acc_pipeline`` and ``kw_acc_pipeline_lanes4``)
     - At 8 lanes row 0 is updated in cycles 0 and 4. The second update reads the SRAM in cycle 4, before the first
       write lands at the end of cycle 5. Its second element group takes its old value in cycle 6, when the first
       update has left the rows in flight, so it takes the stale read data. At 4 lanes updates two slots apart
       (cycles 0 and 8) fail the same way.
     - ``+test=forward``
   * - ``FORWARD_NEWEST=false``
     - row written without every earlier return exactly once (``kw_acc_pipeline`` and ``kw_acc_pipeline_lanes4``)
     - Four updates of row 0 in back-to-back slots. The third finds two older updates in flight and takes the older.
     - ``+test=forward``
   * - ``FINISH_AT_WRITE=false``
     - formatter read a row without every return exactly once (``kw_acc_pipeline`` and ``kw_acc_pipeline_lanes4``)
     - Four updates of row 0 in back-to-back slots, then the formatter reads row 0 in cycle 8, three cycles before the
       last update's write.
     - ``+test=forward``

The tests are runs of the top-level testbench. In ``+test=resets`` the crossbar model keeps the interface rule and
discards the held returns, then the tag is reused in state 3 and the result and ``CNT_RX_UNMATCHED`` are checked. The pipeline tests
run at the lane count of the build and send two updates of one row at every spacing from 0 to 8 slots.
