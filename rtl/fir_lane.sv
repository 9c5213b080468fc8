// -----------------------------------------------------------------------------
// fir_lane.sv
// One complex multiply-accumulate lane of the FIR
// -----------------------------------------------------------------------------
module fir_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        active,

  input  logic        hist_shift,
  input  logic [31:0] hist_chip,

  input  logic        tap_shift,
  input  logic [15:0] tap_re_in,
  input  logic [15:0] tap_im_in,

  input  logic        mac_start,

  output logic        z_valid,
  output logic [29:0] z_re,
  output logic [29:0] z_im
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic tap_clk;
  logic hist_clk;
  logic pipe_clk;

  clock_gate u_tap_gate (
    .clk     (clk),
    .enable  (tap_shift),
    .test_en (scan_en),
    .gclk    (tap_clk)
  );

  clock_gate u_hist_gate (
    .clk     (clk),
    .enable  (hist_shift),
    .test_en (scan_en),
    .gclk    (hist_clk)
  );

  clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (active),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // ---------------------------------------------------------------------------
  // Tap registers
  // ---------------------------------------------------------------------------
  // Taps arrive in order 0 to 15 and shift down, so tap 0 ends in entry 0.
  // Each tap is a register of its own in a generate block. Synthesis merged
  // an unpacked register array into wider words and renamed its bits, so they
  // no longer paired by name with the RTL's registers.
  logic [15:0] tap_re [16];
  logic [15:0] tap_im [16];

  for (genvar t = 0; t < 16; t++) begin : g_tap
    logic [15:0] re;
    logic [15:0] im;

    if (t == 15) begin : g_head
      always_ff @(posedge tap_clk) begin
        re <= tap_re_in;
        im <= tap_im_in;
      end
    end else begin : g_tail
      always_ff @(posedge tap_clk) begin
        re <= tap_re[t + 1];
        im <= tap_im[t + 1];
      end
    end

    assign tap_re[t] = re;
    assign tap_im[t] = im;
  end

  // ---------------------------------------------------------------------------
  // Sample history
  // ---------------------------------------------------------------------------
  // Entry 0 holds chip n, entry 7 chip n-7, both antennas in one word.
  // One register per entry, for the same reason as the taps.
  logic [31:0] history [8];

  for (genvar e = 0; e < 8; e++) begin : g_history
    logic [31:0] entry;

    if (e == 0) begin : g_head
      always_ff @(posedge hist_clk) begin
        entry <= hist_chip;
      end
    end else begin : g_tail
      always_ff @(posedge hist_clk) begin
        entry <= history[e - 1];
      end
    end

    assign history[e] = entry;
  end

  // ---------------------------------------------------------------------------
  // Select stage
  // ---------------------------------------------------------------------------
  // A one-hot tap counter of the lane's own drives the 16-way selects, to keep
  // a shared phase count from fanning out to every tap bit of both lanes.
  logic [15:0] tap_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_select <= '0;
    end else if (mac_start) begin
      tap_select <= 16'd1;
    end else begin
      tap_select <= {tap_select[14:0], 1'b0};
    end
  end

  logic [15:0] sample;
  logic [15:0] weight_re;
  logic [15:0] weight_im;

  always_comb begin
    sample    = '0;
    weight_re = '0;
    weight_im = '0;
    for (int i = 0; i < 16; i++) begin
      if (tap_select[i]) begin
        sample    = sample | ((i < 8) ? history[i % 8][15:0] : history[i % 8][31:16]);
        weight_re = weight_re | tap_re[i];
        weight_im = weight_im | tap_im[i];
      end
    end
  end

  logic              sel_valid;
  logic              sel_first;
  logic              sel_last;
  logic signed [7:0]  sel_y_re;
  logic signed [7:0]  sel_y_im;
  logic signed [15:0] sel_w_re;
  logic signed [15:0] sel_w_im;

  always_ff @(posedge pipe_clk) begin
    sel_y_re <= sample[7:0];
    sel_y_im <= sample[15:8];
    sel_w_re <= weight_re;
    sel_w_im <= weight_im;
  end

  // ---------------------------------------------------------------------------
  // Multiply stage
  // ---------------------------------------------------------------------------
  logic              mul_valid;
  logic              mul_first;
  logic              mul_last;
  logic signed [23:0] prod_rr;
  logic signed [23:0] prod_ii;
  logic signed [23:0] prod_ri;
  logic signed [23:0] prod_ir;

  always_ff @(posedge pipe_clk) begin
    prod_rr <= sel_w_re * sel_y_re;
    prod_ii <= sel_w_im * sel_y_im;
    prod_ri <= sel_w_re * sel_y_im;
    prod_ir <= sel_w_im * sel_y_re;
  end

  // ---------------------------------------------------------------------------
  // Add stage
  // ---------------------------------------------------------------------------
  // conj(w) y = (wr yr + wi yi) + j (wr yi - wi yr)
  logic              add_valid;
  logic              add_first;
  logic              add_last;
  logic signed [24:0] term_re;
  logic signed [24:0] term_im;

  always_ff @(posedge pipe_clk) begin
    term_re <= 25'(prod_rr) + 25'(prod_ii);
    term_im <= 25'(prod_ri) - 25'(prod_ir);
  end

  // ---------------------------------------------------------------------------
  // Accumulate stage
  // ---------------------------------------------------------------------------
  logic signed [29:0] acc_re;
  logic signed [29:0] acc_im;

  always_ff @(posedge pipe_clk) begin
    if (add_valid) begin
      if (add_first) begin
        acc_re <= 30'(term_re);
        acc_im <= 30'(term_im);
      end else begin
        acc_re <= acc_re + 30'(term_re);
        acc_im <= acc_im + 30'(term_im);
      end
    end
  end

  assign z_re = acc_re;
  assign z_im = acc_im;

  // ---------------------------------------------------------------------------
  // Pipeline flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_first <= 1'b0;
      sel_last  <= 1'b0;
      mul_valid <= 1'b0;
      mul_first <= 1'b0;
      mul_last  <= 1'b0;
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last  <= 1'b0;
      z_valid   <= 1'b0;
    end else begin
      sel_valid <= (tap_select != 16'd0);
      sel_first <= tap_select[0];
      sel_last  <= tap_select[15];
      mul_valid <= sel_valid;
      mul_first <= sel_first;
      mul_last  <= sel_last;
      add_valid <= mul_valid;
      add_first <= mul_first;
      add_last  <= mul_last;
      z_valid   <= add_last;
    end
  end

endmodule
