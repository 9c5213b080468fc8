// -----------------------------------------------------------------------------
// sample_buffer.sv
// Sample bank writes and FIR read port
// -----------------------------------------------------------------------------
module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // chip stream
  input  logic        chip_valid,
  input  logic [31:0] chip_data,
  input  logic        running,
  input  logic        first_chip,
  input  logic        bank,
  input  logic [9:0]  in_window_chip,

  // FIR read port
  input  logic        rd_valid,
  input  logic        rd_bank,
  input  logic [8:0]  rd_addr,
  output logic        rd_ready,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  output logic [25:0] chips_stored,

  // u_smpbuf0 (bank 0)
  output logic        smpbuf0_men,
  output logic        smpbuf0_wen,
  output logic        smpbuf0_ren,
  output logic [8:0]  smpbuf0_addr,
  output logic [63:0] smpbuf0_din,
  input  logic [63:0] smpbuf0_dout,

  // u_smpbuf1 (bank 1)
  output logic        smpbuf1_men,
  output logic        smpbuf1_wen,
  output logic        smpbuf1_ren,
  output logic [8:0]  smpbuf1_addr,
  output logic [63:0] smpbuf1_din,
  input  logic [63:0] smpbuf1_dout
);

  // ---------------------------------------------------------------------------
  // Chip pairs
  // ---------------------------------------------------------------------------
  // The even chip waits in even_chip, and the pair is written with the odd
  // chip in [63:32].
  logic [31:0] even_chip;
  logic        write_pending;
  logic        write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        pair_done;

  assign pair_done = chip_valid && running && in_window_chip[0];

  always_ff @(posedge clk) begin
    if (chip_valid && running && !in_window_chip[0]) begin
      even_chip <= chip_data;
    end
    if (pair_done) begin
      write_bank <= bank;
      write_addr <= in_window_chip[9:1];
      write_data <= {chip_data, even_chip};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      chips_stored  <= '0;
    end else begin
      write_pending <= pair_done;
      // cleared where a run begins and held while the carrier is disabled, so
      // that a window being equalized still reads the chips already stored
      if (first_chip) begin
        chips_stored <= '0;
      end else if (write_pending) begin
        chips_stored <= chips_stored + 26'd2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------
  logic read_0;
  logic read_1;
  logic write_0;
  logic write_1;

  assign write_0  = write_pending && !write_bank;
  assign write_1  = write_pending && write_bank;
  assign rd_ready = !(write_pending && (write_bank == rd_bank));
  assign read_0   = rd_valid && rd_ready && !rd_bank;
  assign read_1   = rd_valid && rd_ready && rd_bank;

  assign smpbuf0_men  = write_0 || read_0;
  assign smpbuf0_wen  = write_0;
  assign smpbuf0_ren  = read_0;
  assign smpbuf0_addr = write_0 ? write_addr : rd_addr;
  assign smpbuf0_din  = write_data;

  assign smpbuf1_men  = write_1 || read_1;
  assign smpbuf1_wen  = write_1;
  assign smpbuf1_ren  = read_1;
  assign smpbuf1_addr = write_1 ? write_addr : rd_addr;
  assign smpbuf1_din  = write_data;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // Macro outputs go straight into gated capture registers because their
  // clock-to-output leaves no room for a mux before the flop.
  logic        capture_0;
  logic        capture_1;
  logic        capture_bank;
  logic        capture_clk_0;
  logic        capture_clk_1;
  logic [63:0] dout_0;
  logic [63:0] dout_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_0     <= 1'b0;
      capture_1     <= 1'b0;
      capture_bank  <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      capture_0     <= read_0;
      capture_1     <= read_1;
      if (read_0 || read_1) begin
        capture_bank <= rd_bank;
      end
      rd_data_valid <= capture_0 || capture_1;
    end
  end

  clock_gate u_capture_gate_0 (
    .clk     (clk),
    .enable  (capture_0),
    .test_en (scan_en),
    .gclk    (capture_clk_0)
  );

  clock_gate u_capture_gate_1 (
    .clk     (clk),
    .enable  (capture_1),
    .test_en (scan_en),
    .gclk    (capture_clk_1)
  );

  always_ff @(posedge capture_clk_0) begin
    dout_0 <= smpbuf0_dout;
  end

  always_ff @(posedge capture_clk_1) begin
    dout_1 <= smpbuf1_dout;
  end

  logic data_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_bank <= 1'b0;
    end else if (capture_0 || capture_1) begin
      data_bank <= capture_bank;
    end
  end

  assign rd_data = data_bank ? dout_1 : dout_0;

endmodule
