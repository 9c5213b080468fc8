// -----------------------------------------------------------------------------
// stat_accum.sv
// Covariance and pilot correlation accumulation
// -----------------------------------------------------------------------------
module stat_accum
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // chip stream
  input  logic                 chip_valid,
  input  logic [31:0]          chip_data,
  input  logic                 running,
  input  logic                 bank,
  input  logic [9:0]           in_window_chip,
  input  logic                 enable_rise,

  // pilot reference
  input  logic                 ref_strobe,
  input  logic [NUM_USERS-1:0] ref_valid,
  input  logic [NUM_USERS-1:0] ref_a,
  input  logic [NUM_USERS-1:0] ref_b,

  // statistics memory
  output logic                 acc_rd_valid,
  output logic [8:0]           acc_rd_addr,
  input  logic [31:0]          acc_rdata_re,
  input  logic [31:0]          acc_rdata_im,
  output logic                 acc_wr_valid,
  output logic [8:0]           acc_wr_addr,
  output logic [31:0]          acc_wr_re,
  output logic [31:0]          acc_wr_im,
  output logic                 acc_wr_last
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int GROUP_CHIPS  = 4;
  localparam int SAMPLE_DEPTH = 8 + 2 * (GROUP_CHIPS - 1);
  localparam int REF_DEPTH    = 2 * GROUP_CHIPS - 1;
  localparam int SWEEP_CYCLES = GROUP_CHIPS * 96;
  localparam int LAST_WORD    = STAT_WORDS - 1;

  typedef logic signed [7:0] sample_part_t;

  typedef struct packed {
    sample_part_t im;
    sample_part_t re;
  } sample_t;

  typedef struct packed {
    logic valid;
    logic a;
    logic b;
  } code_t;

  // ---------------------------------------------------------------------------
  // Sample delay line
  // ---------------------------------------------------------------------------
  // Entry 0 is the newest chip. The line shifts on every chip while the
  // carrier is enabled, before the first sync too, and clears on enable.
  // It is three chips longer than the regressor, because up to three chips
  // arrive during a sweep, and the sweep reads it at an offset instead of
  // from a copy.
  sample_t [1:0][SAMPLE_DEPTH-1:0] sample_line;
  logic                            line_clk;

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (chip_valid || enable_rise),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int q = SAMPLE_DEPTH - 1; q > 0; q--) begin
        sample_line[a][q] <= enable_rise ? '0 : sample_line[a][q-1];
      end
      if (chip_valid) begin
        sample_line[a][0] <= chip_data[16*a +: 16];
      end else begin
        sample_line[a][0] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference line
  // ---------------------------------------------------------------------------
  code_t [REF_DEPTH-1:0][NUM_USERS-1:0] ref_line;
  code_t [NUM_USERS-1:0]                ref_now;
  logic                                 ref_clk;

  always_comb begin
    for (int u = 0; u < NUM_USERS; u++) begin
      ref_now[u].valid = ref_valid[u];
      ref_now[u].a     = ref_a[u];
      ref_now[u].b     = ref_b[u];
    end
  end

  clock_gate u_ref_gate (
    .clk     (clk),
    .enable  (ref_strobe),
    .test_en (scan_en),
    .gclk    (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_line <= {ref_line[REF_DEPTH-2:0], ref_now};
  end

  // ---------------------------------------------------------------------------
  // Group end
  // ---------------------------------------------------------------------------
  // The sweep starts after the reference of the group's last chip is in,
  // three cycles after the chip itself.
  logic pending_group;
  logic pending_first;
  logic pending_last;
  logic pending_bank;
  logic sweep_start;
  logic sweep_first;
  logic sweep_last;
  logic sweep_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_group <= 1'b0;
      pending_first <= 1'b0;
      pending_last  <= 1'b0;
      pending_bank  <= 1'b0;
      sweep_start   <= 1'b0;
    end else begin
      sweep_start <= ref_strobe && pending_group;
      if (chip_valid && running && (in_window_chip[1:0] == 2'd3)) begin
        pending_group <= 1'b1;
        pending_first <= (in_window_chip[9:2] == 8'd0);
        pending_last  <= (in_window_chip[9:2] == 8'hFF);
        pending_bank  <= bank;
      end else if (ref_strobe || !running) begin
        pending_group <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_first <= 1'b0;
      sweep_last  <= 1'b0;
      sweep_bank  <= 1'b0;
    end else if (sweep_start) begin
      sweep_first <= pending_first;
      sweep_last  <= pending_last;
      sweep_bank  <= pending_bank;
    end
  end

  // chips and code chips that arrived since the sweep started
  logic [1:0] sample_offset;
  logic [1:0] ref_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_offset <= '0;
      ref_offset    <= '0;
    end else if (sweep_start) begin
      sample_offset <= '0;
      ref_offset    <= '0;
    end else begin
      if (chip_valid) begin
        sample_offset <= sample_offset + 2'd1;
      end
      if (ref_strobe) begin
        ref_offset <= ref_offset + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry sequence
  // ---------------------------------------------------------------------------
  // Covariance words (word j(j+1)/2 + i, column by column) take two cycles
  // on the multipliers, chips 0 and 1, then 2 and 3. Correlation words
  // (word 136 + 16u + i) need one cycle. One correlation word follows every
  // two covariance words, so that the ports are free two cycles in five
  // and a link request never waits long. Whichever list is left over runs
  // alone at the end.
  logic       sweep_active;
  logic [2:0] pattern;
  logic       cov_left;
  logic [7:0] cov_word;
  logic [3:0] cov_row;
  logic [3:0] cov_column;
  logic       cov_half;
  logic       corr_left;
  logic [7:0] corr_word;
  logic [3:0] corr_tap;
  logic [2:0] corr_user;
  logic       pick_cov;
  logic       cov_final;
  logic       corr_final;

  logic       entry_is_cov;
  logic       entry_half;
  logic       entry_done;
  logic       entry_last;
  logic [7:0] entry_word;
  logic [3:0] entry_row;

  assign pick_cov   = cov_left && (!corr_left || (pattern != 3'd4));
  assign cov_final  = cov_half && (cov_word == 8'(COV_WORDS - 1));
  assign corr_final = (corr_word == 8'(LAST_WORD));

  assign entry_is_cov = pick_cov;
  assign entry_half   = cov_half;
  assign entry_done   = !pick_cov || cov_half;
  assign entry_last   = pick_cov ? (cov_final && !corr_left) : (corr_final && !cov_left);
  assign entry_word   = pick_cov ? cov_word : corr_word;
  assign entry_row    = pick_cov ? cov_row : corr_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      pattern      <= '0;
      cov_left     <= 1'b0;
      cov_word     <= '0;
      cov_row      <= '0;
      cov_column   <= '0;
      cov_half     <= 1'b0;
      corr_left    <= 1'b0;
      corr_word    <= '0;
      corr_tap     <= '0;
      corr_user    <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      pattern      <= '0;
      cov_left     <= 1'b1;
      cov_word     <= '0;
      cov_row      <= '0;
      cov_column   <= '0;
      cov_half     <= 1'b0;
      corr_left    <= 1'b1;
      corr_word    <= 8'(CORR_BASE);
      corr_tap     <= '0;
      corr_user    <= '0;
    end else if (sweep_active) begin
      pattern <= (pattern == 3'd4) ? 3'd0 : pattern + 3'd1;
      if (entry_last) begin
        sweep_active <= 1'b0;
      end

      // covariance word, two halves
      if (pick_cov) begin
        cov_half <= !cov_half;
        if (cov_half) begin
          cov_word <= cov_word + 8'd1;
          if (cov_final) begin
            cov_left <= 1'b0;
          end
          if (cov_row == cov_column) begin
            cov_row    <= '0;
            cov_column <= cov_column + 4'd1;
          end else begin
            cov_row <= cov_row + 4'd1;
          end
        end
      end

      // correlation word
      if (!pick_cov) begin
        corr_word <= corr_word + 8'd1;
        corr_tap  <= corr_tap + 4'd1;
        if (corr_final) begin
          corr_left <= 1'b0;
        end
        if (corr_tap == 4'd15) begin
          corr_user <= corr_user + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------
  logic [6:1]      stage_valid;
  logic [4:1]      stage_cov;
  logic [4:1]      stage_half;
  logic [6:1]      stage_done;
  logic [6:1]      stage_last;
  logic [6:1][7:0] stage_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_cov   <= '0;
      stage_half  <= '0;
      stage_done  <= '0;
      stage_last  <= '0;
      stage_word  <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], sweep_active};
      stage_cov   <= {stage_cov[3:1], entry_is_cov};
      stage_half  <= {stage_half[3:1], entry_half};
      stage_done  <= {stage_done[5:1], sweep_active && entry_done};
      stage_last  <= {stage_last[5:1], sweep_active && entry_last};
      stage_word  <= {stage_word[5:1], entry_word};
    end
  end

  // The datapath registers load only while a sweep is in the pipeline.
  logic pipe_busy;
  logic pipe_clk;

  assign pipe_busy = sweep_active || (|stage_valid[5:1]);

  clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_busy),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: operands
  // ---------------------------------------------------------------------------
  // Tap j' of antenna a for chip t of the group (t = 0 oldest) is
  // r_a[4g + t - j'], at line position 3 - t + j' plus the offset. Slots 0
  // and 1 carry chips 2h and 2h+1 of a covariance half, or chips 0 and 1 of
  // a correlation word, slots 2 and 3 only chips 2 and 3 of a correlation
  // word.
  sample_t [3:0]             operand_row;
  sample_t [1:0]             operand_column;
  code_t   [GROUP_CHIPS-1:0] operand_code;
  sample_t [3:0]             next_row;
  sample_t [1:0]             next_column;
  code_t   [GROUP_CHIPS-1:0] next_code;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      int chip;
      chip = (entry_is_cov && (s < 2)) ? 2 * int'(entry_half) + s : s;
      next_row[s] = sample_line[entry_row[3]][GROUP_CHIPS - 1 - chip + int'(entry_row[2:0]) + int'(sample_offset)];
    end
    for (int s = 0; s < 2; s++) begin
      int chip;
      chip = 2 * int'(entry_half) + s;
      next_column[s] = sample_line[cov_column[3]][GROUP_CHIPS - 1 - chip + int'(cov_column[2:0]) + int'(sample_offset)];
    end
    for (int t = 0; t < GROUP_CHIPS; t++) begin
      next_code[t] = ref_line[GROUP_CHIPS - 1 - t + int'(ref_offset)][corr_user];
    end
  end

  always_ff @(posedge pipe_clk) begin
    operand_row    <= next_row;
    operand_column <= next_column;
    operand_code   <= next_code;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: products
  // ---------------------------------------------------------------------------
  // A covariance half gives rr, ii, ir and ri of two chips. A correlation
  // word needs no multiplier, because the code parts are +-1 or 0, and it
  // places the real and imaginary parts of its four chips in the same
  // registers so that stage 3 adds them in pairs.
  function automatic logic signed [15:0] code_term(input sample_part_t value, input logic negate, input logic valid);
    logic signed [15:0] wide;
    wide = 16'(value);
    if (!valid) begin
      code_term = '0;
    end else if (negate) begin
      code_term = -wide;
    end else begin
      code_term = wide;
    end
  endfunction

  logic signed [1:0][3:0][15:0] product;
  logic signed [1:0][3:0][15:0] next_product;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (stage_cov[1]) begin
        next_product[s][0] = operand_row[s].re * operand_column[s].re;
        next_product[s][1] = operand_row[s].im * operand_column[s].im;
        next_product[s][2] = operand_row[s].im * operand_column[s].re;
        next_product[s][3] = operand_row[s].re * operand_column[s].im;
      end else begin
        // y conj(c) = (yr a + yi b) + j (yi a - yr b)
        next_product[s][0] = code_term(operand_row[2*s].re, operand_code[2*s].a, operand_code[2*s].valid)
                           + code_term(operand_row[2*s].im, operand_code[2*s].b, operand_code[2*s].valid);
        next_product[s][1] = code_term(operand_row[2*s+1].re, operand_code[2*s+1].a, operand_code[2*s+1].valid)
                           + code_term(operand_row[2*s+1].im, operand_code[2*s+1].b, operand_code[2*s+1].valid);
        next_product[s][2] = code_term(operand_row[2*s].im, operand_code[2*s].a, operand_code[2*s].valid)
                           - code_term(operand_row[2*s].re, operand_code[2*s].b, operand_code[2*s].valid);
        next_product[s][3] = code_term(operand_row[2*s+1].re, operand_code[2*s+1].b, operand_code[2*s+1].valid)
                           - code_term(operand_row[2*s+1].im, operand_code[2*s+1].a, operand_code[2*s+1].valid);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    product <= next_product;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: slot sums
  // ---------------------------------------------------------------------------
  // Covariance: y_i conj(y_j) of one chip, re = rr + ii, im = ir - ri.
  // Correlation: the sum of two chips.
  logic signed [1:0][16:0] slot_re;
  logic signed [1:0][16:0] slot_im;

  always_ff @(posedge pipe_clk) begin
    for (int s = 0; s < 2; s++) begin
      slot_re[s] <= 17'(signed'(product[s][0])) + 17'(signed'(product[s][1]));
      slot_im[s] <= 17'(signed'(product[s][2])) - 17'(signed'(product[s][3]));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: half sums
  // ---------------------------------------------------------------------------
  logic signed [17:0] half_re;
  logic signed [17:0] half_im;

  always_ff @(posedge pipe_clk) begin
    half_re <= 18'(signed'(slot_re[0])) + 18'(signed'(slot_re[1]));
    half_im <= 18'(signed'(slot_im[0])) + 18'(signed'(slot_im[1]));
  end

  // ---------------------------------------------------------------------------
  // Stage 5: group sums
  // ---------------------------------------------------------------------------
  logic signed [18:0] group_re;
  logic signed [18:0] group_im;

  always_ff @(posedge pipe_clk) begin
    if (stage_cov[4] && stage_half[4]) begin
      group_re <= group_re + 19'(signed'(half_re));
      group_im <= group_im + 19'(signed'(half_im));
    end else begin
      group_re <= 19'(signed'(half_re));
      group_im <= 19'(signed'(half_im));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: read, add, write
  // ---------------------------------------------------------------------------
  // The read is issued from stage 3 so that its data is in the memory's
  // capture register when the group sum reaches stage 5.
  assign acc_rd_valid = stage_valid[3] && stage_done[3] && !sweep_first;
  assign acc_rd_addr  = {sweep_bank, stage_word[3]};

  logic [31:0] base_re;
  logic [31:0] base_im;

  assign base_re = sweep_first ? 32'd0 : acc_rdata_re;
  assign base_im = sweep_first ? 32'd0 : acc_rdata_im;

  always_ff @(posedge pipe_clk) begin
    acc_wr_re <= base_re + 32'(group_re);
    acc_wr_im <= base_im + 32'(group_im);
  end

  assign acc_wr_valid = stage_valid[6] && stage_done[6];
  assign acc_wr_addr  = {sweep_bank, stage_word[6]};
  assign acc_wr_last  = acc_wr_valid && stage_last[6] && sweep_last;

  // ---------------------------------------------------------------------------
  // Sweep length
  // ---------------------------------------------------------------------------
  // A sweep must have left the pipeline 4 x 96 cycles after it started,
  // when the next group's sweep can start.
  logic sweep_idle;

  assign sweep_idle = !sweep_active && !(|stage_valid);

`ifndef SYNTHESIS
  // The first check looks back SWEEP_CYCLES cycles, so it starts only when
  // all of that history lies after the first reset.
  logic reset_seen = 1'b0;
  int   reset_age  = 0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (reset_seen && reset_age < SWEEP_CYCLES) begin
      reset_age <= reset_age + 1;
    end
  end

  assert property (@(posedge clk) reset_age < SWEEP_CYCLES || !rst_n || !$past(sweep_start, SWEEP_CYCLES) || sweep_idle);
  assert property (@(posedge clk) !reset_seen || !rst_n || !sweep_start || sweep_idle);
`endif

endmodule
