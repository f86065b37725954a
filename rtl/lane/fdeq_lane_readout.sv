// Gradient read-out of one accumulator buffer.
// A request waits until no work of its parity is left in the X/E buffer or ahead of the SRAM write,
// then issues the 32 words in order arm * 8 + m in cycles in which the correlator leaves the read
// port free. Each word comes back three cycles after its issue, as 0 if its written bit was clear.
module fdeq_lane_readout
  import fdeq_pkg::*;
(
  input  logic                     dsp_clk,
  input  logic                     rst_n,
  input  logic                     grad_rd_req,
  input  logic                     grad_rd_parity,
  input  logic                     port_busy,
  input  logic [1:0]               parity_busy,
  input  logic                     word_written,
  input  logic [1:0][ACC_BITS-1:0] acc_data,
  output logic                     streaming,
  output logic                     parity,
  output logic                     request_parity,
  output logic                     issue,
  output logic [5:0]               issue_address,
  output logic                     grad_rd_valid,
  output logic [63:0]              grad_rd_data
);

  localparam int WORDS = ACC_BUFFER_WORDS;
  localparam int WORD_BITS = $clog2(WORDS);

  // Request register
  logic request;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= grad_rd_req;
    end
  end

  always_ff @(posedge dsp_clk) begin
    request_parity <= grad_rd_parity;
  end

  // Word issue. A request that arrives while one is in progress is ignored.
  logic                 waiting;
  logic [WORD_BITS-1:0] word;

  assign issue = streaming && !port_busy;
  assign issue_address = {parity, word};

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      streaming <= 1'b0;
      parity <= 1'b0;
      word <= '0;
    end else if (waiting) begin
      if (!parity_busy[parity]) begin
        waiting <= 1'b0;
        streaming <= 1'b1;
        word <= '0;
      end
    end else if (streaming) begin
      if (issue) begin
        streaming <= word != WORD_BITS'(WORDS - 1);
        word <= word + 1'b1;
      end
    end else if (request) begin
      waiting <= 1'b1;
      parity <= request_parity;
    end
  end

  // Return
  logic [2:0] return_valid;
  logic [2:0] return_written;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_written <= '0;
      grad_rd_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], issue};
      return_written <= {return_written[1:0], word_written};
      grad_rd_valid <= return_valid[2];
    end
  end

  always_ff @(posedge dsp_clk) begin
    grad_rd_data <= return_written[2] ? acc_data : '0;
  end

endmodule
