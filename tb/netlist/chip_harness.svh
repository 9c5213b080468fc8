// -----------------------------------------------------------------------------
// chip_harness.svh
// Chip instance and AXI4-Lite master for netlist benches
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Chip and its inputs
  // ===========================================================================

  bit          clk;
  logic        axi_awvalid = 1'b0, axi_wvalid = 1'b0, axi_arvalid = 1'b0;
  logic        axi_bready = 1'b1, axi_rready = 1'b1;
  logic [11:0] axi_awaddr = '0, axi_araddr = '0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic [3:0]  sym_ready = '1;

  wire        axi_aclk, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0]  axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  // Not every bench reads these
  /* verilator lint_off UNUSEDSIGNAL */
  wire [22:0] scan_out;
  wire [3:0]  sym_valid;
  wire [31:0] sym_data [4];
  /* verilator lint_on UNUSEDSIGNAL */

  otemanu_eq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (23'h0),
    .scan_out    (scan_out),
    .smp0_data   (32'h0), .smp0_valid (1'b0), .smp0_sync (1'b0),
    .smp1_data   (32'h0), .smp1_valid (1'b0), .smp1_sync (1'b0),
    .smp2_data   (32'h0), .smp2_valid (1'b0), .smp2_sync (1'b0),
    .smp3_data   (32'h0), .smp3_valid (1'b0), .smp3_sync (1'b0),
    .sym0_data   (sym_data[0]), .sym0_valid (sym_valid[0]), .sym0_ready (sym_ready[0]),
    .sym1_data   (sym_data[1]), .sym1_valid (sym_valid[1]), .sym1_ready (sym_ready[1]),
    .sym2_data   (sym_data[2]), .sym2_valid (sym_valid[2]), .sym2_ready (sym_ready[2]),
    .sym3_data   (sym_data[3]), .sym3_valid (sym_valid[3]), .sym3_ready (sym_ready[3]),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid  (axi_wvalid),  .axi_wready  (axi_wready),  .axi_wdata  (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),  .axi_bready  (axi_bready),  .axi_bresp  (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid  (axi_rvalid),  .axi_rready  (axi_rready),  .axi_rdata  (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // Inputs change 1 ns after a rising edge of axi_aclk and outputs are read at
  // the edge itself, before the chip's registers have updated.
  localparam int AXI_TIMEOUT = 200;
  int errors = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0, data_done = 1'b0;
    int waited = 0;
    @(posedge axi_aclk) #1ns;
    axi_awvalid = 1'b1; axi_awaddr = address;
    axi_wvalid  = 1'b1; axi_wdata  = data; axi_wstrb = 4'hF;
    while (!(address_done && data_done)) begin
      @(posedge axi_aclk);
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
      #1ns;
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT) begin
        $display("FAIL write %03h: no AW/W handshake in %0d cycles", address, AXI_TIMEOUT);
        errors++;
        axi_awvalid = 1'b0; axi_wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    waited = 0;
    do begin
      @(posedge axi_aclk);
      if (++waited > AXI_TIMEOUT) begin
        $display("FAIL write %03h: no B response in %0d cycles", address, AXI_TIMEOUT);
        errors++;
        response = 2'bxx;
        return;
      end
    end while (axi_bvalid !== 1'b1);
    response = axi_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(posedge axi_aclk) #1ns;
    axi_arvalid = 1'b1; axi_araddr = address;
    do begin
      @(posedge axi_aclk);
      if (++waited > AXI_TIMEOUT) begin
        $display("FAIL read %03h: no AR handshake in %0d cycles", address, AXI_TIMEOUT);
        errors++;
        axi_arvalid = 1'b0;
        data = 'x; response = 2'bxx;
        return;
      end
    end while (axi_arready !== 1'b1);
    #1ns axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      if (++waited > AXI_TIMEOUT) begin
        $display("FAIL read %03h: no R response in %0d cycles", address, AXI_TIMEOUT);
        errors++;
        data = 'x; response = 2'bxx;
        return;
      end
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    response = axi_rresp;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== 2'b00 || $isunknown(data & mask) || (data & mask) !== (expected & mask)) begin
      $display("FAIL read %03h: %08h response %b, expected %08h under mask %08h",
               address, data, response, expected, mask);
      errors++;
    end else begin
      $display("note: read %03h = %08h", address, data);
    end
  endtask

