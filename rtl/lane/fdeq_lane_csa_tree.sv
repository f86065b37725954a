// Carry-save adder tree: reduces ROWS operands to a sum and a carry row, modulo 2^WIDTH
module fdeq_lane_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level turns every group of three rows into two and passes the rest on.
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int l = 0; l < 32; l++) begin
      if (rows_at(l) > 2) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    logic [COUNT-1:0][WIDTH-1:0] value;

    if (l == 0) begin : g_input
      assign value = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[l-1].value[3*g];
        assign b = g_level[l-1].value[3*g+1];
        assign c = g_level[l-1].value[3*g+2];
        assign value[2*g] = a ^ b ^ c;
        assign value[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < PREVIOUS - 3 * GROUPS; r++) begin : g_pass
        assign value[2*GROUPS+r] = g_level[l-1].value[3*GROUPS+r];
      end
    end
  end

  // Final pair
  if (rows_at(LEVELS) == 1) begin : g_single
    assign sum = g_level[LEVELS].value[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].value[0];
    assign carry = g_level[LEVELS].value[1];
  end

endmodule
