// Role pointers and validity flags of the four tap sets
module fdeq_tap_sets (
  input  logic       clk,
  input  logic       rst_n,

  // events
  input  logic       start_first_written,
  input  logic       start_last_written,
  input  logic       working_commit,
  input  logic       last_good_commit,
  input  logic       snapshot_begin,
  input  logic       snapshot_commit,

  // physical set of each role
  output logic [1:0] working_set,
  output logic [1:0] start_set,
  output logic [1:0] last_good_set,
  output logic [1:0] spare_set,

  // validity
  output logic       working_valid,
  output logic       start_valid,
  output logic       last_good_valid,
  output logic       snapshot_valid
);

  // Role pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_set <= 2'd0;
      start_set <= 2'd1;
      last_good_set <= 2'd2;
      spare_set <= 2'd3;
    end else if (working_commit) begin
      working_set <= spare_set;
      spare_set <= working_set;
    end else if (last_good_commit) begin
      last_good_set <= spare_set;
      spare_set <= last_good_set;
    end
  end

  // Validity flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_valid <= 1'b0;
      start_valid <= 1'b0;
      last_good_valid <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (working_commit) begin
        working_valid <= 1'b1;
      end
      if (start_first_written) begin
        start_valid <= 1'b0;
      end else if (start_last_written) begin
        start_valid <= 1'b1;
      end
      if (last_good_commit) begin
        last_good_valid <= 1'b1;
      end
      if (snapshot_begin) begin
        snapshot_valid <= 1'b0;
      end else if (snapshot_commit) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

endmodule
