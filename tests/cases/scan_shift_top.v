// Two fdeq_lane instances behind top segments and lockup latches, for the scan shift script's hierarchy
module scan_shift_top (dsp_clk,
    scan_clk,
    rst_n,
    test_mode,
    scan_enable,
    scan_in,
    scan_out);
 input dsp_clk;
 input scan_clk;
 input rst_n;
 input test_mode;
 input scan_enable;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire test_mode_n;
 wire root;
 wire top_clock;
 wire lane_enable;
 wire \lane_clock[0] ;
 wire \lane_clock[1] ;
 wire [3:0] buffered_in;
 wire [3:0] segment_a;
 wire [3:0] segment_b;
 wire [3:0] into_lane;
 wire [3:0] from_lane;
 wire [3:0] back_at_top;
 wire [3:0] segment_c;

 // Root mux and lane clock gates, the gates forced on by test_mode alone
 INVx2_ASAP7_75t_L root_select_n (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_L root_mux (.A1(scan_clk),
    .A2(test_mode),
    .B1(dsp_clk),
    .B2(test_mode_n),
    .Y(root));
 BUFx4_ASAP7_75t_L top_clock_buffer (.A(root),
    .Y(top_clock));
 TIELOx1_ASAP7_75t_L lane_enable_tie (.L(lane_enable));
 ICGx2_ASAP7_75t_L \lane_gate[0]  (.CLK(root),
    .ENA(lane_enable),
    .SE(test_mode),
    .GCLK(\lane_clock[0] ));
 ICGx2_ASAP7_75t_L \lane_gate[1]  (.CLK(root),
    .ENA(lane_enable),
    .SE(test_mode),
    .GCLK(\lane_clock[1] ));

 // Chain 0: buffer, two top flops, lockup, lane 0 chain 0, lockup, top flop, inverter
 BUFx2_ASAP7_75t_L \in_buffer[0]  (.A(scan_in[0]),
    .Y(buffered_in[0]));
 SDFHx1_ASAP7_75t_L \top_a[0]  (.CLK(top_clock),
    .D(segment_b[0]),
    .SE(scan_enable),
    .SI(buffered_in[0]),
    .QN(segment_a[0]));
 SDFHx1_ASAP7_75t_L \top_b[0]  (.CLK(top_clock),
    .D(segment_a[0]),
    .SE(scan_enable),
    .SI(segment_a[0]),
    .QN(segment_b[0]));
 DLLx1_ASAP7_75t_L \lockup_in[0]  (.CLK(top_clock),
    .D(segment_b[0]),
    .Q(into_lane[0]));
 DLLx1_ASAP7_75t_L \lockup_out[0]  (.CLK(\lane_clock[0] ),
    .D(from_lane[0]),
    .Q(back_at_top[0]));
 SDFHx1_ASAP7_75t_L \top_c[0]  (.CLK(top_clock),
    .D(segment_a[0]),
    .SE(scan_enable),
    .SI(back_at_top[0]),
    .QN(segment_c[0]));
 INVx1_ASAP7_75t_L \out_inverter[0]  (.A(segment_c[0]),
    .Y(scan_out[0]));

 // Chain 1: one top flop, lockup, lane 0 chain 1, straight to the port
 SDFHx1_ASAP7_75t_L \top_a[1]  (.CLK(top_clock),
    .D(segment_a[2]),
    .SE(scan_enable),
    .SI(scan_in[1]),
    .QN(segment_a[1]));
 DLLx1_ASAP7_75t_L \lockup_in[1]  (.CLK(top_clock),
    .D(segment_a[1]),
    .Q(into_lane[1]));
 BUFx2_ASAP7_75t_L \out_buffer[1]  (.A(from_lane[1]),
    .Y(scan_out[1]));

 // Chain 2: two top flops, lockup, lane 1 chain 0
 SDFHx2_ASAP7_75t_L \top_a[2]  (.CLK(top_clock),
    .D(segment_a[1]),
    .SE(scan_enable),
    .SI(scan_in[2]),
    .QN(segment_a[2]));
 SDFHx2_ASAP7_75t_L \top_b[2]  (.CLK(top_clock),
    .D(segment_a[3]),
    .SE(scan_enable),
    .SI(segment_a[2]),
    .QN(segment_b[2]));
 DLLx1_ASAP7_75t_L \lockup_in[2]  (.CLK(top_clock),
    .D(segment_b[2]),
    .Q(into_lane[2]));
 BUFx2_ASAP7_75t_L \out_buffer[2]  (.A(from_lane[2]),
    .Y(scan_out[2]));

 // Chain 3: one top flop, lockup, lane 1 chain 1
 SDFHx1_ASAP7_75t_L \top_a[3]  (.CLK(top_clock),
    .D(segment_b[2]),
    .SE(scan_enable),
    .SI(scan_in[3]),
    .QN(segment_a[3]));
 DLLx1_ASAP7_75t_L \lockup_in[3]  (.CLK(top_clock),
    .D(segment_a[3]),
    .Q(into_lane[3]));
 BUFx2_ASAP7_75t_L \out_buffer[3]  (.A(from_lane[3]),
    .Y(scan_out[3]));

 // Lanes, functional inputs left open
 fdeq_lane \u_lane[0]  (.dsp_clk(\lane_clock[0] ),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in({into_lane[1], into_lane[0]}),
    .scan_out({from_lane[1], from_lane[0]}));
 fdeq_lane \u_lane[1]  (.dsp_clk(\lane_clock[1] ),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(into_lane[3:2]),
    .scan_out(from_lane[3:2]));
endmodule
