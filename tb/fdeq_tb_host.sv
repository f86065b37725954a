// Register port host on cfg_clk, with a check of the handshake
module fdeq_tb_host (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import fdeq_tb_state::*;

  // cfg reset pin, in cfg cycles
  int reset_fall = 0;
  int reset_rise = 1 << 30;
  bit reset_low = 1;

  // Last access
  logic [31:0] read_data = '0;
  int access_cycles = 0;
  int ack_cycle = 0;
  int issue_cfg_cycle = 0;
  bit aborted = 0;
  realtime last_return = -1.0;

  // Handshake as the design sees it at each rising edge
  bit previous_req = 0;
  bit previous_ack = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge cfg_clk) begin
    bit first_cycle;
    bit in_reset;
    bit reset_settling;
    cfg_cycle <= cfg_cycle + 1;
    in_reset = cfg_cycle >= reset_fall + 3 && (reset_low || cfg_cycle < reset_rise);
    // The reset takes effect up to 3 cycles after the pin falls, so an access that the host
    // abandoned at the pin may still be acknowledged then
    reset_settling = cfg_cycle >= reset_fall && cfg_cycle < reset_fall + 3;
    if (cfg_cycle > 4 && reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
    first_cycle = reg_req && (!previous_req || previous_ack);
    if (reg_ack === 1'b1) begin
      if (!reg_req && !reset_settling) fail("reg_ack with no request");
      else if (first_cycle) fail("reg_ack in the cycle in which the request was first presented");
      if (in_reset) fail("reg_ack during cfg reset");
    end
    previous_req = reg_req;
    previous_ack = reg_ack === 1'b1;
  end

  // Requests from the test, served one at a time by the process below
  bit request_pending = 0;
  bit request_write = 0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  int request_limit = 400;
  bit request_abort = 0;
  bit withdrawn = 0;

  // One access; back to back when called again at the edge where the last one returned
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input int limit, input bit abort_on_reset);
    wait (!request_pending);
    request_write = write;
    request_address = address;
    request_data = data;
    request_limit = limit;
    request_abort = abort_on_reset;
    request_pending = 1;
    wait (!request_pending);
  endtask

  // A host reset together with the block drops its request at once, and the port then carries
  // whatever an idle port carries
  task automatic withdraw(input bit write, input logic [15:0] address, input logic [31:0] data);
    withdrawn = request_pending;
    reg_req = 0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  initial begin
    string kind;
    forever begin
      wait (request_pending);
      if ($realtime != last_return) @(negedge cfg_clk);
      if (withdrawn) begin
        withdrawn = 0;
        aborted = 1;
        request_pending = 0;
        continue;
      end
      reg_req = 1;
      reg_write = request_write;
      reg_addr = request_address;
      reg_wdata = request_write ? request_data : 32'h5A5A_A5A5;
      issue_cfg_cycle = cfg_cycle;
      access_cycles = 0;
      aborted = 0;
      forever begin
        @(negedge cfg_clk);
        access_cycles++;
        if (withdrawn) begin
          aborted = 1;
          break;
        end
        if (reg_ack === 1'b1) break;
        if (request_abort && !cfg_rst_n) begin
          aborted = 1;
          break;
        end
        if (access_cycles > request_limit) begin
          kind = request_write ? "write" : "read";
          fail($sformatf("no reg_ack within %0d cfg cycles for a %s of 0x%04h", request_limit, kind, request_address));
          aborted = 1;
          break;
        end
      end
      read_data = reg_rdata;
      ack_cycle = cycle;
      if (!aborted && request_write && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata is 0x%08h on a write acknowledge", reg_rdata));
      end
      if (!withdrawn) begin
        @(negedge cfg_clk);
        reg_req = 0;
        reg_write = 0;
      end
      withdrawn = 0;
      last_return = $realtime;
      request_pending = 0;
    end
  end

endmodule
