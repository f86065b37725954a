// Bit-exact reference arithmetic of the equalizer
//
// Loops in the bench carry unroll_disable and the larger functions no_inline_task, because the
// simulator would otherwise unroll and inline the bench into several hundred megabytes of C++.
package fdeq_tb_reference;

  localparam int BINS = 64;
  localparam int ARMS = 4;
  localparam int SET_WORDS = 64;

  // One complex value per arm and bin: tap sets, gradients, constrained gradients
  typedef struct {
    int re [ARMS][BINS];
    int im [ARMS][BINS];
  } arm_bins_t;

  // Twiddles round(2^14 cos(2 pi e / 64)) and round(2^14 sin(2 pi e / 64))
  localparam int COS_TABLE [32] = '{
    16384, 16305, 16069, 15679, 15137, 14449, 13623, 12665,
    11585, 10394, 9102, 7723, 6270, 4756, 3196, 1606,
    0, -1606, -3196, -4756, -6270, -7723, -9102, -10394,
    -11585, -12665, -13623, -14449, -15137, -15679, -16069, -16305
  };
  localparam int SIN_TABLE [32] = '{
    0, 1606, 3196, 4756, 6270, 7723, 9102, 10394,
    11585, 12665, 13623, 14449, 15137, 15679, 16069, 16305,
    16384, 16305, 16069, 15679, 15137, 14449, 13623, 12665,
    11585, 10394, 9102, 7723, 6270, 4756, 3196, 1606
  };

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int bit_reverse6(int r);
    int result;
    /*verilator no_inline_task*/
    result = 0;
    for (int b = 0; b < 6; b++) begin
      /*verilator unroll_disable*/
      result = result | (((r >> b) & 1) << (5 - b));
    end
    return result;
  endfunction

  // Field i of a packed bin: 0 Xi, 1 Xq, 2 Yi, 3 Yq
  function automatic int sample(logic [31:0] bin, int field);
    return int'($signed(bin[8 * field +: 8]));
  endfunction

  function automatic int eq_sample(logic [39:0] bin, int field);
    return int'($signed(bin[10 * field +: 10]));
  endfunction

  // Butterfly of a whole block
  function automatic void equalize_block(input arm_bins_t w, input logic [31:0] x [BINS],
                                         output logic [39:0] y [BINS]);
    /*verilator no_inline_task*/
    for (int k = 0; k < BINS; k++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 2; p++) begin
        longint sum_i;
        longint sum_q;
        /*verilator unroll_disable*/
        sum_i = 0;
        sum_q = 0;
        for (int q = 0; q < 2; q++) begin
          int a;
          longint xi;
          longint xq;
          /*verilator unroll_disable*/
          a = 2 * p + q;
          xi = sample(x[k], 2 * q);
          xq = sample(x[k], 2 * q + 1);
          sum_i += w.re[a][k] * xi - w.im[a][k] * xq;
          sum_q += w.re[a][k] * xq + w.im[a][k] * xi;
        end
        y[k][20 * p +: 10] = 10'(saturate((sum_i + 8192) >>> 14, 10));
        y[k][20 * p + 10 +: 10] = 10'(saturate((sum_q + 8192) >>> 14, 10));
      end
    end
  endfunction

  // Correlator product conj(X_q) E_p, added to a 32-bit accumulator with wrap-around
  function automatic void correlate_bin(inout arm_bins_t acc, input int k,
                                        input logic [31:0] x, input logic [31:0] e);
    /*verilator no_inline_task*/
    for (int a = 0; a < ARMS; a++) begin
      int p;
      int q;
      int xi;
      int xq;
      int ei;
      int eq;
      /*verilator unroll_disable*/
      p = a / 2;
      q = a % 2;
      xi = sample(x, 2 * q);
      xq = sample(x, 2 * q + 1);
      ei = sample(e, 2 * p);
      eq = sample(e, 2 * p + 1);
      acc.re[a][k] = acc.re[a][k] + (xi * ei + xq * eq);
      acc.im[a][k] = acc.im[a][k] + (xi * eq - xq * ei);
    end
  endfunction

  // Gradient constraint of one arm: IFFT, zero the upper half in time, FFT
  function automatic void constrain(input int g_re [BINS], input int g_im [BINS],
                                    output int c_re [BINS], output int c_im [BINS]);
    longint d_re [BINS];
    longint d_im [BINS];
    /*verilator no_inline_task*/

    for (int k = 0; k < BINS; k++) begin
      /*verilator unroll_disable*/
      d_re[k] = g_re[k];
      d_im[k] = g_im[k];
    end

    // Decimation-in-frequency IFFT, 1/2 per stage
    for (int s = 0; s < 6; s++) begin
      int h;
      /*verilator unroll_disable*/
      h = 32 >> s;
      for (int base = 0; base < BINS; base += 2 * h) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < h; i++) begin
          int e;
          longint u_re;
          longint u_im;
          longint v_re;
          longint v_im;
          longint t_re;
          longint t_im;
          longint m_re;
          longint m_im;
          /*verilator unroll_disable*/
          e = i << s;
          u_re = d_re[base + i];
          u_im = d_im[base + i];
          v_re = d_re[base + i + h];
          v_im = d_im[base + i + h];
          t_re = u_re - v_re;
          t_im = u_im - v_im;
          m_re = t_re * COS_TABLE[e] - t_im * SIN_TABLE[e];
          m_im = t_re * SIN_TABLE[e] + t_im * COS_TABLE[e];
          d_re[base + i] = saturate((u_re + v_re + 1) >>> 1, 16);
          d_im[base + i] = saturate((u_im + v_im + 1) >>> 1, 16);
          d_re[base + i + h] = saturate((m_re + 16384) >>> 15, 16);
          d_im[base + i + h] = saturate((m_im + 16384) >>> 15, 16);
        end
      end
    end

    // Time samples 32 to 63 sit at the odd bit-reversed positions
    for (int r = 1; r < BINS; r += 2) begin
      /*verilator unroll_disable*/
      d_re[r] = 0;
      d_im[r] = 0;
    end

    // Decimation-in-time FFT, bit-reversed in, natural out
    for (int s = 0; s < 6; s++) begin
      int h;
      /*verilator unroll_disable*/
      h = 1 << s;
      for (int base = 0; base < BINS; base += 2 * h) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < h; i++) begin
          int e;
          longint u_re;
          longint u_im;
          longint v_re;
          longint v_im;
          longint m_re;
          longint m_im;
          longint r_re;
          longint r_im;
          /*verilator unroll_disable*/
          e = i << (5 - s);
          u_re = d_re[base + i];
          u_im = d_im[base + i];
          v_re = d_re[base + i + h];
          v_im = d_im[base + i + h];
          m_re = v_re * COS_TABLE[e] + v_im * SIN_TABLE[e];
          m_im = v_im * COS_TABLE[e] - v_re * SIN_TABLE[e];
          r_re = (m_re + 8192) >>> 14;
          r_im = (m_im + 8192) >>> 14;
          d_re[base + i] = saturate(u_re + r_re, 17 + s);
          d_im[base + i] = saturate(u_im + r_im, 17 + s);
          d_re[base + i + h] = saturate(u_re - r_re, 17 + s);
          d_im[base + i + h] = saturate(u_im - r_im, 17 + s);
        end
      end
    end

    for (int k = 0; k < BINS; k++) begin
      /*verilator unroll_disable*/
      c_re[k] = int'(d_re[k]);
      c_im[k] = int'(d_im[k]);
    end
  endfunction

  // Read-out scaling and constraint of a window's gradient
  function automatic void constrain_gradient(input arm_bins_t gradient, input int grad_shift,
                                             output arm_bins_t constrained);
    /*verilator no_inline_task*/
    for (int a = 0; a < ARMS; a++) begin
      int g_re [BINS];
      int g_im [BINS];
      int c_re [BINS];
      int c_im [BINS];
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        g_re[k] = int'(saturate(longint'(gradient.re[a][k]) >>> grad_shift, 16));
        g_im[k] = int'(saturate(longint'(gradient.im[a][k]) >>> grad_shift, 16));
      end
      constrain(g_re, g_im, c_re, c_im);
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        constrained.re[a][k] = c_re[k];
        constrained.im[a][k] = c_im[k];
      end
    end
  endfunction

  // Tap update W + (G' >>> step_shift)
  function automatic void update_taps(input arm_bins_t w, input arm_bins_t constrained,
                                      input int step_shift, output arm_bins_t w_new);
    /*verilator no_inline_task*/
    for (int a = 0; a < ARMS; a++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        w_new.re[a][k] = int'(saturate(longint'(w.re[a][k]) + (longint'(constrained.re[a][k]) >>> step_shift), 16));
        w_new.im[a][k] = int'(saturate(longint'(w.im[a][k]) + (longint'(constrained.im[a][k]) >>> step_shift), 16));
      end
    end
  endfunction

  function automatic void identity_taps(output arm_bins_t w);
    /*verilator no_inline_task*/
    for (int a = 0; a < ARMS; a++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        w.re[a][k] = (a == 0 || a == 3) ? 16384 : 0;
        w.im[a][k] = 0;
      end
    end
  endfunction

  function automatic void clear_arm_bins(output arm_bins_t value);
    /*verilator no_inline_task*/
    for (int a = 0; a < ARMS; a++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        value.re[a][k] = 0;
        value.im[a][k] = 0;
      end
    end
  endfunction

  // Tap word a*16 + j holds bins 4j to 4j+3 of arm a, bin 4j+i at [32i +: 32] = {Q, I}
  function automatic logic [127:0] tap_word(input arm_bins_t w, input int word);
    logic [127:0] result;
    int a;
    int j;
    /*verilator no_inline_task*/
    a = word / 16;
    j = word % 16;
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      result[32 * i +: 16] = 16'(w.re[a][4 * j + i]);
      result[32 * i + 16 +: 16] = 16'(w.im[a][4 * j + i]);
    end
    return result;
  endfunction

  function automatic void set_tap_word(inout arm_bins_t w, input int word, input logic [127:0] value);
    int a;
    int j;
    /*verilator no_inline_task*/
    a = word / 16;
    j = word % 16;
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      w.re[a][4 * j + i] = int'($signed(value[32 * i +: 16]));
      w.im[a][4 * j + i] = int'($signed(value[32 * i + 16 +: 16]));
    end
  endfunction

endpackage
