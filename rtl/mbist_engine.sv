// -----------------------------------------------------------------------------
// mbist_engine.sv
// March C- engine for the partition SRAMs
// -----------------------------------------------------------------------------
module mbist_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,

  // shared BIST ports of the four SRAMs
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,

  // read data, port A of each SRAM
  input  logic [63:0] smpbuf0_dout,
  input  logic [63:0] smpbuf1_dout,
  input  logic [31:0] stat_re_dout,
  input  logic [31:0] stat_im_dout,

  // result
  output logic        done,
  output logic        result_done,
  output logic        result_fail,
  output logic [3:0]  result_mask
);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0).
  logic       busy_q;
  logic [2:0] element_q;
  logic [8:0] addr_q;
  logic       second_q;
  logic [1:0] drain_q;
  logic       draining_q;

  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic       step_addr;
  logic       down;
  logic       last_addr;
  logic       last_element;
  logic       launch;

  assign launch       = start && !busy_q && !draining_q;
  assign down         = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_addr    = down ? (addr_q == 9'd0) : (addr_q == 9'd511);
  assign last_element = (element_q == 3'd5);

  always_comb begin
    op_read   = 1'b0;
    op_write  = 1'b0;
    op_data   = 1'b0;
    step_addr = 1'b0;
    case (element_q)
      3'd0: begin
        op_write  = 1'b1;
        step_addr = 1'b1;
      end
      3'd1, 3'd2, 3'd3, 3'd4: begin
        op_read   = !second_q;
        op_write  = second_q;
        step_addr = second_q;
        // element 1 and 3 read 0 and write 1, 2 and 4 the reverse
        op_data   = (element_q[0] == 1'b1) ? second_q : !second_q;
      end
      default: begin
        op_read   = 1'b1;
        step_addr = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      element_q  <= '0;
      addr_q     <= '0;
      second_q   <= 1'b0;
      draining_q <= 1'b0;
      drain_q    <= '0;
    end else if (launch) begin
      busy_q    <= 1'b1;
      element_q <= '0;
      addr_q    <= '0;
      second_q  <= 1'b0;
    end else if (busy_q) begin
      if (!step_addr) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_addr) begin
          addr_q <= down ? addr_q - 9'd1 : addr_q + 9'd1;
        end else if (!last_element) begin
          element_q <= element_q + 3'd1;
          // elements 3 and 4 run downwards from the top address
          addr_q    <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 9'd511 : 9'd0;
        end else begin
          busy_q     <= 1'b0;
          draining_q <= 1'b1;
          drain_q    <= '0;
        end
      end
    end else if (draining_q) begin
      drain_q <= drain_q + 2'd1;
      if (drain_q == 2'd3) begin
        draining_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM-facing flops
  // ---------------------------------------------------------------------------
  // The macros allow no operation in the cycle before or after a change of
  // A_BIST_EN. bist_en is therefore raised on the start, one edge ahead of
  // bist_men, and held through the four drain cycles after the last operation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_en   <= launch || busy_q || draining_q;
      bist_men  <= busy_q;
      bist_wen  <= busy_q && op_write;
      bist_ren  <= busy_q && op_read;
      bist_addr <= addr_q;
      bist_data <= op_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read check pipeline
  // ---------------------------------------------------------------------------
  // Expected values follow the read through the macro's output register and
  // the capture flops, three edges after the sequencer issued it.
  logic [2:0] check_valid_q;
  logic [2:0] check_expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q  <= '0;
      check_expect_q <= '0;
    end else begin
      check_valid_q  <= {check_valid_q[1:0], busy_q && op_read};
      check_expect_q <= {check_expect_q[1:0], op_data};
    end
  end

  // Read data is captured straight from the macro outputs, because the
  // slow-corner clock-to-output leaves no room for the compare.
  logic        gclk_capture;
  logic [63:0] smpbuf0_q;
  logic [63:0] smpbuf1_q;
  logic [31:0] stat_re_q;
  logic [31:0] stat_im_q;

  clock_gate u_cg_capture (
    .clk     (clk),
    .enable  (busy_q || draining_q),
    .test_en (test_en),
    .gclk    (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    smpbuf0_q <= smpbuf0_dout;
    smpbuf1_q <= smpbuf1_dout;
    stat_re_q <= stat_re_dout;
    stat_im_q <= stat_im_dout;
  end

  logic [3:0] mismatch;

  always_comb begin
    if (check_expect_q[2]) begin
      mismatch = {~&stat_im_q, ~&stat_re_q, ~&smpbuf1_q, ~&smpbuf0_q};
    end else begin
      mismatch = {|stat_im_q, |stat_re_q, |smpbuf1_q, |smpbuf0_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_mask <= '0;
      done        <= 1'b0;
    end else begin
      done <= draining_q && (drain_q == 2'd3);
      if (launch) begin
        result_done <= 1'b0;
        result_mask <= '0;
      end else begin
        if (check_valid_q[2]) begin
          result_mask <= result_mask | mismatch;
        end
        if (draining_q && (drain_q == 2'd3)) begin
          result_done <= 1'b1;
        end
      end
    end
  end

  assign result_fail = |result_mask;

endmodule
