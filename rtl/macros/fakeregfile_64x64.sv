// Behavioral model of the kit's 64x64 register file, with the pins of its LEF
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // A read and a write of one word on different clock edges less than this far apart leave the
  // read data undefined. The model then returns the word inverted, so that a bench sees it. Edges
  // at the same instant come from one clock and read the old word.
  localparam realtime COLLISION_NS = 0.5;

  logic [63:0] mem [0:63];
  logic [63:0] read_word;
  logic [5:0]  read_addr;
  realtime     read_time;
  realtime     write_time [0:63];
  logic        collided;

  initial begin
    read_time = -1.0e9;
    for (int i = 0; i < 64; i++) begin
      write_time[i] = -1.0e9;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time[waddr_in] <= $realtime;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_addr <= raddr_in;
      read_time <= $realtime;
    end
  end

  // A write just before the read or just after it
  always_comb begin
    collided = write_time[read_addr] != read_time
            && write_time[read_addr] > read_time - COLLISION_NS
            && write_time[read_addr] < read_time + COLLISION_NS;
  end

  assign rdata_out = collided ? ~read_word : read_word;

endmodule
