// Kwango-MoE crossbar and expert model

module kw_xbar_model (
  input  logic clk,
  input  logic rst_n,
  // outputs of the block carry no protocol while scan_mode is high
  input  logic scan_mode,
  input  logic xbar_tx_valid,
  input  logic [255:0] xbar_tx_data,
  input  logic [2:0] xbar_tx_dest,
  input  logic [4:0] xbar_tx_tag,
  input  logic [2:0] xbar_tx_flit,
  input  logic xbar_tx_combine,
  output logic xbar_tx_credit,
  output logic xbar_rx_valid,
  output logic [255:0] xbar_rx_data,
  output logic [2:0] xbar_rx_expert,
  output logic [4:0] xbar_rx_tag,
  output logic [2:0] xbar_rx_flit,
  output logic xbar_rx_combine,
  input  logic xbar_rx_credit
);
  import kw_tb_pkg::*;

  // settings
  int credit_limit = 16;
  int credit_delay = 2;
  int credit_jitter = 0;
  int latency = 12;
  int latency_jitter = 0;
  int stall_percent = 0;
  bit hold;
  bit keep_stale;
  bit check_resume;

  // state
  return_t pending[$];
  return_t inject[$];
  longint credit_due[$];
  longint last_ready;
  int outstanding;
  int rx_credits;
  int epoch;
  int gap_left;
  longint resume_due = -1;

  // statistics
  int returns_sent;
  int stale_discarded;
  int stale_sent;
  longint drop_sent_cycle = -1;
  int drop_credit_delay;
  int outstanding_peak;

  // returns driven while scan_mode is high, outside the credit protocol
  bit scan_returns;
  int scan_return_gap;
  int scan_gap_left;
  int scan_returns_sent;
  int scan_credits_seen;

  // backlog seen by the workload figures
  bit offered;

  initial begin
    xbar_tx_credit = 0;
    xbar_rx_valid = 0;
    xbar_rx_data = '0;
    xbar_rx_expert = '0;
    xbar_rx_tag = '0;
    xbar_rx_flit = '0;
    xbar_rx_combine = 0;
  end

  // Count the reset once, at the falling edge, so that every return of an
  // earlier copy is recognized at the port however long the expert holds it.
  always @(negedge rst_n)
    epoch++;

  always @(posedge clk) begin
    if (!rst_n || scan_mode) begin
      outstanding = 0;
      credit_due.delete();
      rx_credits = 0;
      resume_due = -1;
      gap_left = 0;
      last_ready = 0;
      xbar_tx_credit <= 0;
      xbar_rx_valid <= 0;
      offered = 0;
      if (rst_n && scan_mode)
        scan_return();
    end else begin
      receive_flit();
      return_credit();
      take_rx_credit();
      send_return();
    end
  end

  // take one dispatched flit
  task automatic receive_flit();
    kw_token token;
    int copy_index;
    longint ready;
    if (resume_due >= 0 && cycle >= resume_due && xbar_tx_valid) begin
      if (cycle > resume_due)
        fail($sformatf("next flit left %0d cycles after a credit returned at zero credits, not in the third",
                       cycle - resume_due + 3));
      resume_due = -1;
    end
    if (!xbar_tx_valid)
      return;
    if (outstanding >= credit_limit)
      fail($sformatf("flit sent on xbar_tx with no credit left (%0d held, limit %0d)", outstanding, credit_limit));
    outstanding++;
    if (outstanding > outstanding_peak)
      outstanding_peak = outstanding;
    credit_due.push_back(next_credit_time());
    token = dispatch_seen(xbar_tx_tag, xbar_tx_dest, xbar_tx_flit, xbar_tx_combine, xbar_tx_data, copy_index);
    if (token == null)
      return;
    ready = cycle + latency + rand_range(0, latency_jitter);
    if (ready < last_ready)
      ready = last_ready;
    last_ready = ready;
    pending.push_back('{xbar_tx_tag, xbar_tx_dest, xbar_tx_flit, xbar_tx_combine,
                        token.expert_flit(int'(xbar_tx_dest), int'(xbar_tx_flit)), ready, epoch, 0});
  endtask

  function automatic longint next_credit_time();
    longint due;
    due = cycle + credit_delay + rand_range(0, credit_jitter);
    if (credit_due.size() > 0 && due <= credit_due[credit_due.size() - 1])
      due = credit_due[credit_due.size() - 1] + 1;
    return due;
  endfunction

  // return one dispatch credit a cycle
  task automatic return_credit();
    bit pulse;
    bit resume_armed;
    if (xbar_tx_credit)
      outstanding--;
    pulse = credit_due.size() > 0 && credit_due[0] <= cycle;
    if (pulse)
      void'(credit_due.pop_front());
    xbar_tx_credit <= pulse;

    // A credit that arrives while the block holds none must release the next
    // flit of a copy read from the buffer in the third cycle after it.
    resume_armed = check_resume && pulse && (outstanding >= credit_limit) && dispatch_queue.size() > 0;
    if (resume_armed && dispatch_queue[0].copy_index > 0)
      resume_due = cycle + 4;
  endtask

  task automatic take_rx_credit();
    if (!xbar_rx_credit)
      return;
    if (drop_sent_cycle >= 0) begin
      drop_credit_delay = int'(cycle - drop_sent_cycle);
      drop_sent_cycle = -1;
    end
    rx_credits++;
    if (rx_credits > RX_DEPTH)
      fail($sformatf("xbar_rx_credit gave the crossbar %0d credits, more than the receive buffer depth", rx_credits));
  endtask

  // offer one return a cycle
  task automatic send_return();
    return_t item;
    bit found;
    xbar_rx_valid <= 0;
    found = 0;
    offered = 0;

    // drop returns of copies sent before the last rst_n
    while (!keep_stale && pending.size() > 0 && pending[0].epoch != epoch) begin
      void'(pending.pop_front());
      stale_discarded++;
    end
    while (!keep_stale && inject.size() > 0 && inject[0].epoch != epoch && inject[0].epoch >= 0) begin
      void'(inject.pop_front());
      stale_discarded++;
    end

    if (inject.size() > 0) begin
      offered = inject[0].gap == 0;
      if (inject[0].gap > 0) begin
        inject[0].gap--;
      end else if (rx_credits > 0) begin
        item = inject.pop_front();
        found = 1;
      end
    end else if (!hold && pending.size() > 0 && pending[0].ready <= cycle) begin
      offered = 1;
      if (rx_credits > 0 && !chance(stall_percent)) begin
        item = pending.pop_front();
        found = 1;
      end
    end
    if (!found)
      return;

    if (item.epoch >= 0 && item.epoch != epoch)
      stale_sent++;
    rx_credits--;
    returns_sent++;
    xbar_rx_valid <= 1;
    xbar_rx_tag <= item.tag;
    xbar_rx_expert <= item.expert;
    xbar_rx_flit <= item.flit;
    xbar_rx_combine <= item.combine;
    xbar_rx_data <= item.data;
    return_seen(item.tag, item.expert, item.flit, item.combine, item.data);
    if (item.gap > 0 || inject.size() == 0)
      drop_sent_cycle = cycle;
  endtask

  // Offer a return in scan mode with the combine bit set, whatever credits the
  // block has granted, and count the credits that it gives back.
  task automatic scan_return();
    if (xbar_rx_credit)
      scan_credits_seen++;
    if (!scan_returns)
      return;
    if (scan_gap_left > 0) begin
      scan_gap_left--;
      return;
    end
    xbar_rx_valid <= 1;
    xbar_rx_combine <= 1;
    xbar_rx_tag <= 5'(scan_returns_sent);
    xbar_rx_expert <= 3'(scan_returns_sent);
    xbar_rx_flit <= 3'(scan_returns_sent / 8);
    xbar_rx_data <= {8{rand32()}};
    scan_returns_sent++;
    scan_gap_left = scan_return_gap;
  endtask

  // move every held return to the injection queue in the given order
  task automatic release_in_order(int order[$]);
    return_t items[$];
    items = pending;
    pending.delete();
    foreach (order[i])
      inject.push_back(items[order[i]]);
  endtask

  function automatic return_t make_return(bit [4:0] tag, int expert, int flit, bit combine, bit [255:0] data,
                                          int gap);
    return_t item;
    item.tag = tag;
    item.expert = 3'(expert);
    item.flit = 3'(flit);
    item.combine = combine;
    item.data = data;
    item.ready = 0;
    item.epoch = epoch;
    item.gap = gap;
    return item;
  endfunction

  function automatic bit quiet();
    return pending.size() == 0 && inject.size() == 0 && outstanding == 0 && credit_due.size() == 0 &&
           !xbar_rx_valid && !xbar_tx_credit;
  endfunction

endmodule
