// APB access task

// pready is sampled 1 ps after each pclk edge, where the order of processes at
// the edge cannot hide it. apb_length counts pclk cycles from the setup phase
// to the edge that ends the transfer, and stops at APB_TIMEOUT.
int apb_length;
bit apb_answered;

task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
  @(posedge pclk);
  #1;
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = addr;
  apb_pwdata = wdata;
  apb_length = 1;
  @(posedge pclk);
  #1;
  apb_penable = 1'b1;
  apb_length = 2;
  while (apb_pready !== 1'b1 && apb_length < APB_TIMEOUT) begin
    @(posedge pclk);
    #1;
    apb_length++;
  end
  apb_answered = (apb_pready === 1'b1);
  rdata = apb_prdata;
  error = !apb_answered || (apb_pslverr !== 1'b0);
  @(posedge pclk);
  #1;
  apb_psel = 1'b0;
  apb_penable = 1'b0;
endtask

// Describe the outcome of the last access
function automatic string apb_outcome(input logic [31:0] value, input bit error);
  if (!apb_answered) begin
    return $sformatf("no pready within %0d pclk cycles", APB_TIMEOUT);
  end
  return $sformatf("0x%08x, pslverr %b, %0d pclk cycles", value, error, apb_length);
endfunction
