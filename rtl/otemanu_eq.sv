// -----------------------------------------------------------------------------
// otemanu_eq.sv
// Four-carrier chip equalizer top level
// -----------------------------------------------------------------------------
module otemanu_eq
  import eq_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // antenna samples, north edge
  input  logic [31:0] smp0_data,
  input  logic        smp0_valid,
  input  logic        smp0_sync,
  input  logic [31:0] smp1_data,
  input  logic        smp1_valid,
  input  logic        smp1_sync,
  input  logic [31:0] smp2_data,
  input  logic        smp2_valid,
  input  logic        smp2_sync,
  input  logic [31:0] smp3_data,
  input  logic        smp3_valid,
  input  logic        smp3_sync,

  // symbols, south edge
  output logic [31:0] sym0_data,
  output logic        sym0_valid,
  input  logic        sym0_ready,
  output logic [31:0] sym1_data,
  output logic        sym1_valid,
  input  logic        sym1_ready,
  output logic [31:0] sym2_data,
  output logic        sym2_valid,
  input  logic        sym2_ready,
  output logic [31:0] sym3_data,
  output logic        sym3_valid,
  input  logic        sym3_ready,

  // AXI4-Lite, west edge
  output logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // test, west edge
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_sync_n;

  reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  // one retiming flop per branch, the second stage sits in the partition
  logic [3:0] carrier_retime_n;
  logic       middle_retime1_n;
  logic       middle_retime2_n;
  logic       west_retime1_n;
  logic       west_retime2_n;

  // Each stage is its own instance, kept apart in synthesis, because the
  // equal flops of the branches would otherwise merge into one flop that
  // feeds the whole die from one place.
  for (genvar c = 0; c < 4; c++) begin : g_carrier_reset
    reset_stage u_stage (
      .clk       (clk),
      .rst_in_n  (core_sync_n),
      .rst_out_n (carrier_retime_n[c])
    );
  end

  reset_stage u_middle_stage1 (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .rst_out_n (middle_retime1_n)
  );

  reset_stage u_middle_stage2 (
    .clk       (clk),
    .rst_in_n  (middle_retime1_n),
    .rst_out_n (middle_retime2_n)
  );

  reset_stage u_west_stage1 (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .rst_out_n (west_retime1_n)
  );

  reset_stage u_west_stage2 (
    .clk       (clk),
    .rst_in_n  (west_retime1_n),
    .rst_out_n (west_retime2_n)
  );

  // test bypass after the last top flop of each branch
  logic [3:0] carrier_rst_n;
  logic       middle_rst_n;
  logic       west_rst_n;

  assign carrier_rst_n = test_mode ? {4{rst_n}} : carrier_retime_n;
  assign middle_rst_n  = test_mode ? rst_n : middle_retime2_n;
  assign west_rst_n    = test_mode ? rst_n : west_retime2_n;

  // ---------------------------------------------------------------------------
  // AXI clock and reset
  // ---------------------------------------------------------------------------

  // The AXI reset is sampled on clk, not on clk_axi, because clk_div is held
  // while both resets are asserted and a synchronizer on its own output could
  // never see the reset that initializes it. The retiming flop loads only in
  // cycles that end on a clk_axi edge, so the AXI domain enters and leaves
  // reset on that edge.
  logic axi_sync_n;
  logic axi_retime_n;
  logic axi_rst_n;
  logic axi_edge;
  logic clk_axi;

  reset_sync u_axi_sync (
    .clk       (clk),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (axi_sync_n)
  );

  clk_div u_clk_div (
    .clk         (clk),
    .test_mode   (test_mode),
    .core_sync_n (core_sync_n),
    .axi_sync_n  (axi_sync_n),
    .axi_edge    (axi_edge),
    .clk_axi     (clk_axi)
  );

  always_ff @(posedge clk) begin
    if (axi_edge) begin
      axi_retime_n <= axi_sync_n;
    end
  end

  assign axi_rst_n = test_mode ? axi_aresetn : axi_retime_n;

  assign axi_aclk = clk_axi;

  // core state as seen from the AXI side: falls with the synchronizer and
  // rises only once the west branch has left reset
  logic core_up;

  assign core_up = core_sync_n & west_retime1_n & west_retime2_n;

  // ---------------------------------------------------------------------------
  // AXI slave and register bridge
  // ---------------------------------------------------------------------------

  logic        txn_valid;
  logic        txn_write;
  logic [9:0]  txn_addr;
  logic [31:0] txn_wdata;
  logic [3:0]  txn_wstrb;
  logic        txn_done;
  logic        txn_err;
  logic [31:0] txn_rdata;

  axi_slave u_axi_slave (
    .clk_axi     (clk_axi),
    .rst_n       (axi_rst_n),
    .core_up     (core_up),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .txn_valid   (txn_valid),
    .txn_write   (txn_write),
    .txn_addr    (txn_addr),
    .txn_wdata   (txn_wdata),
    .txn_wstrb   (txn_wstrb),
    .txn_done    (txn_done),
    .txn_err     (txn_err),
    .txn_rdata   (txn_rdata)
  );

  // register bus, west side
  logic        west_rb_req_valid;
  logic        west_rb_req_write;
  logic [9:0]  west_rb_req_addr;
  logic [31:0] west_rb_req_wdata;
  logic [3:0]  west_rb_req_wstrb;
  logic        west_rb_rsp_valid;
  logic        west_rb_rsp_err;
  logic [31:0] west_rb_rsp_data;
  logic        west_rb_credit;

  reg_bridge u_reg_bridge (
    .clk_axi      (clk_axi),
    .axi_rst_n    (axi_rst_n),
    .core_up      (core_up),
    .txn_valid    (txn_valid),
    .txn_write    (txn_write),
    .txn_addr     (txn_addr),
    .txn_wdata    (txn_wdata),
    .txn_wstrb    (txn_wstrb),
    .txn_done     (txn_done),
    .txn_err      (txn_err),
    .txn_rdata    (txn_rdata),
    .clk          (clk),
    .rst_n        (west_rst_n),
    .rb_req_valid (west_rb_req_valid),
    .rb_req_write (west_rb_req_write),
    .rb_req_addr  (west_rb_req_addr),
    .rb_req_wdata (west_rb_req_wdata),
    .rb_req_wstrb (west_rb_req_wstrb),
    .rb_rsp_valid (west_rb_rsp_valid),
    .rb_rsp_err   (west_rb_rsp_err),
    .rb_rsp_data  (west_rb_rsp_data),
    .rb_credit    (west_rb_credit)
  );

  // ---------------------------------------------------------------------------
  // Partitions and feedthrough chaining
  // ---------------------------------------------------------------------------

  // own link of each partition (hub side)
  logic [3:0]        lnk_req_valid;
  logic [3:0][1:0]   lnk_req_op;
  logic [3:0][9:0]   lnk_req_addr;
  logic [3:0][31:0]  lnk_req_data;
  logic [3:0]        lnk_rsp_valid;
  logic [3:0][31:0]  lnk_rsp_data;
  logic [3:0]        lnk_credit;
  logic [3:0]        lnk_evt_valid;
  logic [3:0][1:0]   lnk_evt_code;

  // link of each partition at its own ports
  logic [3:0]        node_req_valid;
  logic [3:0][1:0]   node_req_op;
  logic [3:0][9:0]   node_req_addr;
  logic [3:0][31:0]  node_req_data;
  logic [3:0]        node_rsp_valid;
  logic [3:0][31:0]  node_rsp_data;
  logic [3:0]        node_credit;
  logic [3:0]        node_evt_valid;
  logic [3:0][1:0]   node_evt_code;

  // feedthrough ports, inner side
  logic [3:0]        fti_req_valid;
  logic [3:0][1:0]   fti_req_op;
  logic [3:0][9:0]   fti_req_addr;
  logic [3:0][31:0]  fti_req_data;
  logic [3:0]        fti_rsp_valid;
  logic [3:0][31:0]  fti_rsp_data;
  logic [3:0]        fti_credit;
  logic [3:0]        fti_evt_valid;
  logic [3:0][1:0]   fti_evt_code;

  // feedthrough ports, outer side
  logic [3:0]        fto_req_valid;
  logic [3:0][1:0]   fto_req_op;
  logic [3:0][9:0]   fto_req_addr;
  logic [3:0][31:0]  fto_req_data;
  logic [3:0]        fto_rsp_valid;
  logic [3:0][31:0]  fto_rsp_data;
  logic [3:0]        fto_credit;
  logic [3:0]        fto_evt_valid;
  logic [3:0][1:0]   fto_evt_code;

  // register bus feedthrough
  logic [3:0]        fto_rb_req_valid;
  logic [3:0]        fto_rb_req_write;
  logic [3:0][9:0]   fto_rb_req_addr;
  logic [3:0][31:0]  fto_rb_req_wdata;
  logic [3:0][3:0]   fto_rb_req_wstrb;
  logic [3:0]        fti_rb_req_valid;
  logic [3:0]        fti_rb_req_write;
  logic [3:0][9:0]   fti_rb_req_addr;
  logic [3:0][31:0]  fti_rb_req_wdata;
  logic [3:0][3:0]   fti_rb_req_wstrb;
  logic [3:0]        fti_rb_rsp_valid;
  logic [3:0]        fti_rb_rsp_err;
  logic [3:0][31:0]  fti_rb_rsp_data;
  logic [3:0]        fti_rb_credit;
  logic [3:0]        fto_rb_rsp_valid;
  logic [3:0]        fto_rb_rsp_err;
  logic [3:0][31:0]  fto_rb_rsp_data;
  logic [3:0]        fto_rb_credit;

  // links 0 and 3 pass through their inner neighbours
  assign node_req_valid[0] = fto_req_valid[1];
  assign node_req_op[0]    = fto_req_op[1];
  assign node_req_addr[0]  = fto_req_addr[1];
  assign node_req_data[0]  = fto_req_data[1];
  assign fto_rsp_valid[1]  = node_rsp_valid[0];
  assign fto_rsp_data[1]   = node_rsp_data[0];
  assign fto_credit[1]     = node_credit[0];
  assign fto_evt_valid[1]  = node_evt_valid[0];
  assign fto_evt_code[1]   = node_evt_code[0];
  assign fti_req_valid[1]  = lnk_req_valid[0];
  assign fti_req_op[1]     = lnk_req_op[0];
  assign fti_req_addr[1]   = lnk_req_addr[0];
  assign fti_req_data[1]   = lnk_req_data[0];
  assign lnk_rsp_valid[0]  = fti_rsp_valid[1];
  assign lnk_rsp_data[0]   = fti_rsp_data[1];
  assign lnk_credit[0]     = fti_credit[1];
  assign lnk_evt_valid[0]  = fti_evt_valid[1];
  assign lnk_evt_code[0]   = fti_evt_code[1];

  assign node_req_valid[3] = fto_req_valid[2];
  assign node_req_op[3]    = fto_req_op[2];
  assign node_req_addr[3]  = fto_req_addr[2];
  assign node_req_data[3]  = fto_req_data[2];
  assign fto_rsp_valid[2]  = node_rsp_valid[3];
  assign fto_rsp_data[2]   = node_rsp_data[3];
  assign fto_credit[2]     = node_credit[3];
  assign fto_evt_valid[2]  = node_evt_valid[3];
  assign fto_evt_code[2]   = node_evt_code[3];
  assign fti_req_valid[2]  = lnk_req_valid[3];
  assign fti_req_op[2]     = lnk_req_op[3];
  assign fti_req_addr[2]   = lnk_req_addr[3];
  assign fti_req_data[2]   = lnk_req_data[3];
  assign lnk_rsp_valid[3]  = fti_rsp_valid[2];
  assign lnk_rsp_data[3]   = fti_rsp_data[2];
  assign lnk_credit[3]     = fti_credit[2];
  assign lnk_evt_valid[3]  = fti_evt_valid[2];
  assign lnk_evt_code[3]   = fti_evt_code[2];

  // links 1 and 2 are the partitions' own
  assign node_req_valid[1] = lnk_req_valid[1];
  assign node_req_op[1]    = lnk_req_op[1];
  assign node_req_addr[1]  = lnk_req_addr[1];
  assign node_req_data[1]  = lnk_req_data[1];
  assign lnk_rsp_valid[1]  = node_rsp_valid[1];
  assign lnk_rsp_data[1]   = node_rsp_data[1];
  assign lnk_credit[1]     = node_credit[1];
  assign lnk_evt_valid[1]  = node_evt_valid[1];
  assign lnk_evt_code[1]   = node_evt_code[1];

  assign node_req_valid[2] = lnk_req_valid[2];
  assign node_req_op[2]    = lnk_req_op[2];
  assign node_req_addr[2]  = lnk_req_addr[2];
  assign node_req_data[2]  = lnk_req_data[2];
  assign lnk_rsp_valid[2]  = node_rsp_valid[2];
  assign lnk_rsp_data[2]   = node_rsp_data[2];
  assign lnk_credit[2]     = node_credit[2];
  assign lnk_evt_valid[2]  = node_evt_valid[2];
  assign lnk_evt_code[2]   = node_evt_code[2];

  // unused link feedthroughs of the end partitions
  assign fti_req_valid[0] = 1'b0;
  assign fti_req_op[0]    = 2'd0;
  assign fti_req_addr[0]  = 10'd0;
  assign fti_req_data[0]  = 32'd0;
  assign fto_rsp_valid[0] = 1'b0;
  assign fto_rsp_data[0]  = 32'd0;
  assign fto_credit[0]    = 1'b0;
  assign fto_evt_valid[0] = 1'b0;
  assign fto_evt_code[0]  = 2'd0;

  assign fti_req_valid[3] = 1'b0;
  assign fti_req_op[3]    = 2'd0;
  assign fti_req_addr[3]  = 10'd0;
  assign fti_req_data[3]  = 32'd0;
  assign fto_rsp_valid[3] = 1'b0;
  assign fto_rsp_data[3]  = 32'd0;
  assign fto_credit[3]    = 1'b0;
  assign fto_evt_valid[3] = 1'b0;
  assign fto_evt_code[3]  = 2'd0;

  // register bus: west region, u_carrier0, u_carrier1, reg_file
  logic        rf_rb_req_valid;
  logic        rf_rb_req_write;
  logic [9:0]  rf_rb_req_addr;
  logic [31:0] rf_rb_req_wdata;
  logic [3:0]  rf_rb_req_wstrb;
  logic        rf_rb_rsp_valid;
  logic        rf_rb_rsp_err;
  logic [31:0] rf_rb_rsp_data;
  logic        rf_rb_credit;

  assign fto_rb_req_valid[0] = west_rb_req_valid;
  assign fto_rb_req_write[0] = west_rb_req_write;
  assign fto_rb_req_addr[0]  = west_rb_req_addr;
  assign fto_rb_req_wdata[0] = west_rb_req_wdata;
  assign fto_rb_req_wstrb[0] = west_rb_req_wstrb;
  assign west_rb_rsp_valid   = fto_rb_rsp_valid[0];
  assign west_rb_rsp_err     = fto_rb_rsp_err[0];
  assign west_rb_rsp_data    = fto_rb_rsp_data[0];
  assign west_rb_credit      = fto_rb_credit[0];

  assign fto_rb_req_valid[1] = fti_rb_req_valid[0];
  assign fto_rb_req_write[1] = fti_rb_req_write[0];
  assign fto_rb_req_addr[1]  = fti_rb_req_addr[0];
  assign fto_rb_req_wdata[1] = fti_rb_req_wdata[0];
  assign fto_rb_req_wstrb[1] = fti_rb_req_wstrb[0];
  assign fti_rb_rsp_valid[0] = fto_rb_rsp_valid[1];
  assign fti_rb_rsp_err[0]   = fto_rb_rsp_err[1];
  assign fti_rb_rsp_data[0]  = fto_rb_rsp_data[1];
  assign fti_rb_credit[0]    = fto_rb_credit[1];

  assign rf_rb_req_valid     = fti_rb_req_valid[1];
  assign rf_rb_req_write     = fti_rb_req_write[1];
  assign rf_rb_req_addr      = fti_rb_req_addr[1];
  assign rf_rb_req_wdata     = fti_rb_req_wdata[1];
  assign rf_rb_req_wstrb     = fti_rb_req_wstrb[1];
  assign fti_rb_rsp_valid[1] = rf_rb_rsp_valid;
  assign fti_rb_rsp_err[1]   = rf_rb_rsp_err;
  assign fti_rb_rsp_data[1]  = rf_rb_rsp_data;
  assign fti_rb_credit[1]    = rf_rb_credit;

  // unused register bus feedthroughs of u_carrier2 and u_carrier3
  assign fto_rb_req_valid[2] = 1'b0;
  assign fto_rb_req_write[2] = 1'b0;
  assign fto_rb_req_addr[2]  = 10'd0;
  assign fto_rb_req_wdata[2] = 32'd0;
  assign fto_rb_req_wstrb[2] = 4'd0;
  assign fti_rb_rsp_valid[2] = 1'b0;
  assign fti_rb_rsp_err[2]   = 1'b0;
  assign fti_rb_rsp_data[2]  = 32'd0;
  assign fti_rb_credit[2]    = 1'b0;

  assign fto_rb_req_valid[3] = 1'b0;
  assign fto_rb_req_write[3] = 1'b0;
  assign fto_rb_req_addr[3]  = 10'd0;
  assign fto_rb_req_wdata[3] = 32'd0;
  assign fto_rb_req_wstrb[3] = 4'd0;
  assign fti_rb_rsp_valid[3] = 1'b0;
  assign fti_rb_rsp_err[3]   = 1'b0;
  assign fti_rb_rsp_data[3]  = 32'd0;
  assign fti_rb_credit[3]    = 1'b0;

  // sample and symbol ports
  logic [3:0][31:0] smp_data;
  logic [3:0]       smp_valid;
  logic [3:0]       smp_sync;
  logic [3:0][31:0] sym_data;
  logic [3:0]       sym_valid;
  logic [3:0]       sym_ready;

  assign smp_data  = {smp3_data, smp2_data, smp1_data, smp0_data};
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  assign smp_sync  = {smp3_sync, smp2_sync, smp1_sync, smp0_sync};
  assign sym_ready = {sym3_ready, sym2_ready, sym1_ready, sym0_ready};

  assign sym0_data  = sym_data[0];
  assign sym1_data  = sym_data[1];
  assign sym2_data  = sym_data[2];
  assign sym3_data  = sym_data[3];
  assign sym0_valid = sym_valid[0];
  assign sym1_valid = sym_valid[1];
  assign sym2_valid = sym_valid[2];
  assign sym3_valid = sym_valid[3];

  // top chains 20 to 22 are stitched by the flow
  assign scan_out[22:20] = 3'd0;

  eq_carrier u_carrier0 (
    .clk              (clk),
    .rst_n            (carrier_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4:0]),
    .scan_out         (scan_out[4:0]),
    .smp_data         (smp_data[0]),
    .smp_valid        (smp_valid[0]),
    .smp_sync         (smp_sync[0]),
    .sym_data         (sym_data[0]),
    .sym_valid        (sym_valid[0]),
    .sym_ready        (sym_ready[0]),
    .lnk_req_valid    (node_req_valid[0]),
    .lnk_req_op       (node_req_op[0]),
    .lnk_req_addr     (node_req_addr[0]),
    .lnk_req_data     (node_req_data[0]),
    .lnk_rsp_valid    (node_rsp_valid[0]),
    .lnk_rsp_data     (node_rsp_data[0]),
    .lnk_credit       (node_credit[0]),
    .lnk_evt_valid    (node_evt_valid[0]),
    .lnk_evt_code     (node_evt_code[0]),
    .fti_req_valid    (fti_req_valid[0]),
    .fti_req_op       (fti_req_op[0]),
    .fti_req_addr     (fti_req_addr[0]),
    .fti_req_data     (fti_req_data[0]),
    .fti_rsp_valid    (fti_rsp_valid[0]),
    .fti_rsp_data     (fti_rsp_data[0]),
    .fti_credit       (fti_credit[0]),
    .fti_evt_valid    (fti_evt_valid[0]),
    .fti_evt_code     (fti_evt_code[0]),
    .fto_req_valid    (fto_req_valid[0]),
    .fto_req_op       (fto_req_op[0]),
    .fto_req_addr     (fto_req_addr[0]),
    .fto_req_data     (fto_req_data[0]),
    .fto_rsp_valid    (fto_rsp_valid[0]),
    .fto_rsp_data     (fto_rsp_data[0]),
    .fto_credit       (fto_credit[0]),
    .fto_evt_valid    (fto_evt_valid[0]),
    .fto_evt_code     (fto_evt_code[0]),
    .fto_rb_req_valid (fto_rb_req_valid[0]),
    .fto_rb_req_write (fto_rb_req_write[0]),
    .fto_rb_req_addr  (fto_rb_req_addr[0]),
    .fto_rb_req_wdata (fto_rb_req_wdata[0]),
    .fto_rb_req_wstrb (fto_rb_req_wstrb[0]),
    .fti_rb_req_valid (fti_rb_req_valid[0]),
    .fti_rb_req_write (fti_rb_req_write[0]),
    .fti_rb_req_addr  (fti_rb_req_addr[0]),
    .fti_rb_req_wdata (fti_rb_req_wdata[0]),
    .fti_rb_req_wstrb (fti_rb_req_wstrb[0]),
    .fti_rb_rsp_valid (fti_rb_rsp_valid[0]),
    .fti_rb_rsp_err   (fti_rb_rsp_err[0]),
    .fti_rb_rsp_data  (fti_rb_rsp_data[0]),
    .fti_rb_credit    (fti_rb_credit[0]),
    .fto_rb_rsp_valid (fto_rb_rsp_valid[0]),
    .fto_rb_rsp_err   (fto_rb_rsp_err[0]),
    .fto_rb_rsp_data  (fto_rb_rsp_data[0]),
    .fto_rb_credit    (fto_rb_credit[0])
  );

  eq_carrier u_carrier1 (
    .clk              (clk),
    .rst_n            (carrier_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:5]),
    .scan_out         (scan_out[9:5]),
    .smp_data         (smp_data[1]),
    .smp_valid        (smp_valid[1]),
    .smp_sync         (smp_sync[1]),
    .sym_data         (sym_data[1]),
    .sym_valid        (sym_valid[1]),
    .sym_ready        (sym_ready[1]),
    .lnk_req_valid    (node_req_valid[1]),
    .lnk_req_op       (node_req_op[1]),
    .lnk_req_addr     (node_req_addr[1]),
    .lnk_req_data     (node_req_data[1]),
    .lnk_rsp_valid    (node_rsp_valid[1]),
    .lnk_rsp_data     (node_rsp_data[1]),
    .lnk_credit       (node_credit[1]),
    .lnk_evt_valid    (node_evt_valid[1]),
    .lnk_evt_code     (node_evt_code[1]),
    .fti_req_valid    (fti_req_valid[1]),
    .fti_req_op       (fti_req_op[1]),
    .fti_req_addr     (fti_req_addr[1]),
    .fti_req_data     (fti_req_data[1]),
    .fti_rsp_valid    (fti_rsp_valid[1]),
    .fti_rsp_data     (fti_rsp_data[1]),
    .fti_credit       (fti_credit[1]),
    .fti_evt_valid    (fti_evt_valid[1]),
    .fti_evt_code     (fti_evt_code[1]),
    .fto_req_valid    (fto_req_valid[1]),
    .fto_req_op       (fto_req_op[1]),
    .fto_req_addr     (fto_req_addr[1]),
    .fto_req_data     (fto_req_data[1]),
    .fto_rsp_valid    (fto_rsp_valid[1]),
    .fto_rsp_data     (fto_rsp_data[1]),
    .fto_credit       (fto_credit[1]),
    .fto_evt_valid    (fto_evt_valid[1]),
    .fto_evt_code     (fto_evt_code[1]),
    .fto_rb_req_valid (fto_rb_req_valid[1]),
    .fto_rb_req_write (fto_rb_req_write[1]),
    .fto_rb_req_addr  (fto_rb_req_addr[1]),
    .fto_rb_req_wdata (fto_rb_req_wdata[1]),
    .fto_rb_req_wstrb (fto_rb_req_wstrb[1]),
    .fti_rb_req_valid (fti_rb_req_valid[1]),
    .fti_rb_req_write (fti_rb_req_write[1]),
    .fti_rb_req_addr  (fti_rb_req_addr[1]),
    .fti_rb_req_wdata (fti_rb_req_wdata[1]),
    .fti_rb_req_wstrb (fti_rb_req_wstrb[1]),
    .fti_rb_rsp_valid (fti_rb_rsp_valid[1]),
    .fti_rb_rsp_err   (fti_rb_rsp_err[1]),
    .fti_rb_rsp_data  (fti_rb_rsp_data[1]),
    .fti_rb_credit    (fti_rb_credit[1]),
    .fto_rb_rsp_valid (fto_rb_rsp_valid[1]),
    .fto_rb_rsp_err   (fto_rb_rsp_err[1]),
    .fto_rb_rsp_data  (fto_rb_rsp_data[1]),
    .fto_rb_credit    (fto_rb_credit[1])
  );

  eq_carrier u_carrier2 (
    .clk              (clk),
    .rst_n            (carrier_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[14:10]),
    .scan_out         (scan_out[14:10]),
    .smp_data         (smp_data[2]),
    .smp_valid        (smp_valid[2]),
    .smp_sync         (smp_sync[2]),
    .sym_data         (sym_data[2]),
    .sym_valid        (sym_valid[2]),
    .sym_ready        (sym_ready[2]),
    .lnk_req_valid    (node_req_valid[2]),
    .lnk_req_op       (node_req_op[2]),
    .lnk_req_addr     (node_req_addr[2]),
    .lnk_req_data     (node_req_data[2]),
    .lnk_rsp_valid    (node_rsp_valid[2]),
    .lnk_rsp_data     (node_rsp_data[2]),
    .lnk_credit       (node_credit[2]),
    .lnk_evt_valid    (node_evt_valid[2]),
    .lnk_evt_code     (node_evt_code[2]),
    .fti_req_valid    (fti_req_valid[2]),
    .fti_req_op       (fti_req_op[2]),
    .fti_req_addr     (fti_req_addr[2]),
    .fti_req_data     (fti_req_data[2]),
    .fti_rsp_valid    (fti_rsp_valid[2]),
    .fti_rsp_data     (fti_rsp_data[2]),
    .fti_credit       (fti_credit[2]),
    .fti_evt_valid    (fti_evt_valid[2]),
    .fti_evt_code     (fti_evt_code[2]),
    .fto_req_valid    (fto_req_valid[2]),
    .fto_req_op       (fto_req_op[2]),
    .fto_req_addr     (fto_req_addr[2]),
    .fto_req_data     (fto_req_data[2]),
    .fto_rsp_valid    (fto_rsp_valid[2]),
    .fto_rsp_data     (fto_rsp_data[2]),
    .fto_credit       (fto_credit[2]),
    .fto_evt_valid    (fto_evt_valid[2]),
    .fto_evt_code     (fto_evt_code[2]),
    .fto_rb_req_valid (fto_rb_req_valid[2]),
    .fto_rb_req_write (fto_rb_req_write[2]),
    .fto_rb_req_addr  (fto_rb_req_addr[2]),
    .fto_rb_req_wdata (fto_rb_req_wdata[2]),
    .fto_rb_req_wstrb (fto_rb_req_wstrb[2]),
    .fti_rb_req_valid (fti_rb_req_valid[2]),
    .fti_rb_req_write (fti_rb_req_write[2]),
    .fti_rb_req_addr  (fti_rb_req_addr[2]),
    .fti_rb_req_wdata (fti_rb_req_wdata[2]),
    .fti_rb_req_wstrb (fti_rb_req_wstrb[2]),
    .fti_rb_rsp_valid (fti_rb_rsp_valid[2]),
    .fti_rb_rsp_err   (fti_rb_rsp_err[2]),
    .fti_rb_rsp_data  (fti_rb_rsp_data[2]),
    .fti_rb_credit    (fti_rb_credit[2]),
    .fto_rb_rsp_valid (fto_rb_rsp_valid[2]),
    .fto_rb_rsp_err   (fto_rb_rsp_err[2]),
    .fto_rb_rsp_data  (fto_rb_rsp_data[2]),
    .fto_rb_credit    (fto_rb_credit[2])
  );

  eq_carrier u_carrier3 (
    .clk              (clk),
    .rst_n            (carrier_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:15]),
    .scan_out         (scan_out[19:15]),
    .smp_data         (smp_data[3]),
    .smp_valid        (smp_valid[3]),
    .smp_sync         (smp_sync[3]),
    .sym_data         (sym_data[3]),
    .sym_valid        (sym_valid[3]),
    .sym_ready        (sym_ready[3]),
    .lnk_req_valid    (node_req_valid[3]),
    .lnk_req_op       (node_req_op[3]),
    .lnk_req_addr     (node_req_addr[3]),
    .lnk_req_data     (node_req_data[3]),
    .lnk_rsp_valid    (node_rsp_valid[3]),
    .lnk_rsp_data     (node_rsp_data[3]),
    .lnk_credit       (node_credit[3]),
    .lnk_evt_valid    (node_evt_valid[3]),
    .lnk_evt_code     (node_evt_code[3]),
    .fti_req_valid    (fti_req_valid[3]),
    .fti_req_op       (fti_req_op[3]),
    .fti_req_addr     (fti_req_addr[3]),
    .fti_req_data     (fti_req_data[3]),
    .fti_rsp_valid    (fti_rsp_valid[3]),
    .fti_rsp_data     (fti_rsp_data[3]),
    .fti_credit       (fti_credit[3]),
    .fti_evt_valid    (fti_evt_valid[3]),
    .fti_evt_code     (fti_evt_code[3]),
    .fto_req_valid    (fto_req_valid[3]),
    .fto_req_op       (fto_req_op[3]),
    .fto_req_addr     (fto_req_addr[3]),
    .fto_req_data     (fto_req_data[3]),
    .fto_rsp_valid    (fto_rsp_valid[3]),
    .fto_rsp_data     (fto_rsp_data[3]),
    .fto_credit       (fto_credit[3]),
    .fto_evt_valid    (fto_evt_valid[3]),
    .fto_evt_code     (fto_evt_code[3]),
    .fto_rb_req_valid (fto_rb_req_valid[3]),
    .fto_rb_req_write (fto_rb_req_write[3]),
    .fto_rb_req_addr  (fto_rb_req_addr[3]),
    .fto_rb_req_wdata (fto_rb_req_wdata[3]),
    .fto_rb_req_wstrb (fto_rb_req_wstrb[3]),
    .fti_rb_req_valid (fti_rb_req_valid[3]),
    .fti_rb_req_write (fti_rb_req_write[3]),
    .fti_rb_req_addr  (fti_rb_req_addr[3]),
    .fti_rb_req_wdata (fti_rb_req_wdata[3]),
    .fti_rb_req_wstrb (fti_rb_req_wstrb[3]),
    .fti_rb_rsp_valid (fti_rb_rsp_valid[3]),
    .fti_rb_rsp_err   (fti_rb_rsp_err[3]),
    .fti_rb_rsp_data  (fti_rb_rsp_data[3]),
    .fti_rb_credit    (fti_rb_credit[3]),
    .fto_rb_rsp_valid (fto_rb_rsp_valid[3]),
    .fto_rb_rsp_err   (fto_rb_rsp_err[3]),
    .fto_rb_rsp_data  (fto_rb_rsp_data[3]),
    .fto_rb_credit    (fto_rb_credit[3])
  );

  // ---------------------------------------------------------------------------
  // Link hub
  // ---------------------------------------------------------------------------

  logic        sv_req_valid;
  logic [1:0]  sv_req_carrier;
  logic [1:0]  sv_req_op;
  logic [9:0]  sv_req_addr;
  logic [31:0] sv_req_data;
  logic        sv_req_ready;
  logic        sv_rsp_valid;
  logic [31:0] sv_rsp_data;

  logic        rf_req_valid;
  logic [1:0]  rf_req_carrier;
  logic [1:0]  rf_req_op;
  logic [9:0]  rf_req_addr;
  logic [31:0] rf_req_data;
  logic        rf_req_ready;
  logic        rf_rsp_valid;
  logic [31:0] rf_rsp_data;

  logic        mb_req_valid;
  logic [1:0]  mb_req_carrier;
  logic [1:0]  mb_req_op;
  logic [9:0]  mb_req_addr;
  logic [31:0] mb_req_data;
  logic        mb_req_ready;
  logic        mb_rsp_valid;
  logic [31:0] mb_rsp_data;

  logic [3:0]  evt_valid;
  logic [7:0]  evt_code;

  link_hub u_link_hub (
    .clk            (clk),
    .rst_n          (middle_rst_n),
    .sv_req_valid   (sv_req_valid),
    .sv_req_carrier (sv_req_carrier),
    .sv_req_op      (sv_req_op),
    .sv_req_addr    (sv_req_addr),
    .sv_req_data    (sv_req_data),
    .sv_req_ready   (sv_req_ready),
    .sv_rsp_valid   (sv_rsp_valid),
    .sv_rsp_data    (sv_rsp_data),
    .rf_req_valid   (rf_req_valid),
    .rf_req_carrier (rf_req_carrier),
    .rf_req_op      (rf_req_op),
    .rf_req_addr    (rf_req_addr),
    .rf_req_data    (rf_req_data),
    .rf_req_ready   (rf_req_ready),
    .rf_rsp_valid   (rf_rsp_valid),
    .rf_rsp_data    (rf_rsp_data),
    .mb_req_valid   (mb_req_valid),
    .mb_req_carrier (mb_req_carrier),
    .mb_req_op      (mb_req_op),
    .mb_req_addr    (mb_req_addr),
    .mb_req_data    (mb_req_data),
    .mb_req_ready   (mb_req_ready),
    .mb_rsp_valid   (mb_rsp_valid),
    .mb_rsp_data    (mb_rsp_data),
    .evt_valid      (evt_valid),
    .evt_code       (evt_code),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_op     (lnk_req_op),
    .lnk_req_addr   (lnk_req_addr),
    .lnk_req_data   (lnk_req_data),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_data   (lnk_rsp_data),
    .lnk_credit     (lnk_credit),
    .lnk_evt_valid  (lnk_evt_valid),
    .lnk_evt_code   (lnk_evt_code)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic [23:0] diag_load;
  logic [23:0] pivot_floor;
  logic        solve_done;
  logic [1:0]  solve_carrier;
  logic [31:0] solve_cycles;
  logic        pivot_fail;
  logic        mbist_start;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_fail;
  logic [4:0]  mbist_fail_index;

  reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (middle_rst_n),
    .rb_req_valid     (rf_rb_req_valid),
    .rb_req_write     (rf_rb_req_write),
    .rb_req_addr      (rf_rb_req_addr),
    .rb_req_wdata     (rf_rb_req_wdata),
    .rb_req_wstrb     (rf_rb_req_wstrb),
    .rb_rsp_valid     (rf_rb_rsp_valid),
    .rb_rsp_err       (rf_rb_rsp_err),
    .rb_rsp_data      (rf_rb_rsp_data),
    .rb_credit        (rf_rb_credit),
    .rf_req_valid     (rf_req_valid),
    .rf_req_carrier   (rf_req_carrier),
    .rf_req_op        (rf_req_op),
    .rf_req_addr      (rf_req_addr),
    .rf_req_data      (rf_req_data),
    .rf_req_ready     (rf_req_ready),
    .rf_rsp_valid     (rf_rsp_valid),
    .rf_rsp_data      (rf_rsp_data),
    .diag_load        (diag_load),
    .pivot_floor      (pivot_floor),
    .solve_done       (solve_done),
    .solve_carrier    (solve_carrier),
    .solve_cycles     (solve_cycles),
    .pivot_fail       (pivot_fail),
    .mbist_start      (mbist_start),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_index (mbist_fail_index)
  );

  // ---------------------------------------------------------------------------
  // Solver and its memories
  // ---------------------------------------------------------------------------

  logic        factor_men;
  logic        factor_wen;
  logic        factor_ren;
  logic [7:0]  factor_addr;
  logic [47:0] factor_din;
  logic [47:0] factor_dout;
  logic        rhs_men;
  logic        rhs_wen;
  logic        rhs_ren;
  logic [7:0]  rhs_addr;
  logic [47:0] rhs_din;
  logic [47:0] rhs_dout;

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [47:0] bist_din;

  solver u_solver (
    .clk            (clk),
    .rst_n          (middle_rst_n),
    .scan_en        (scan_en),
    .sv_req_valid   (sv_req_valid),
    .sv_req_carrier (sv_req_carrier),
    .sv_req_op      (sv_req_op),
    .sv_req_addr    (sv_req_addr),
    .sv_req_data    (sv_req_data),
    .sv_req_ready   (sv_req_ready),
    .sv_rsp_valid   (sv_rsp_valid),
    .sv_rsp_data    (sv_rsp_data),
    .evt_valid      (evt_valid),
    .evt_code       (evt_code),
    .diag_load      (diag_load),
    .pivot_floor    (pivot_floor),
    .solve_done     (solve_done),
    .solve_carrier  (solve_carrier),
    .solve_cycles   (solve_cycles),
    .pivot_fail     (pivot_fail),
    .factor_men     (factor_men),
    .factor_wen     (factor_wen),
    .factor_ren     (factor_ren),
    .factor_addr    (factor_addr),
    .factor_din     (factor_din),
    .factor_dout    (factor_dout),
    .rhs_men        (rhs_men),
    .rhs_wen        (rhs_wen),
    .rhs_ren        (rhs_ren),
    .rhs_addr       (rhs_addr),
    .rhs_din        (rhs_din),
    .rhs_dout       (rhs_dout)
  );

  sram_1p_256x48 u_factor (
    .clk       (clk),
    .men       (factor_men),
    .wen       (factor_wen),
    .ren       (factor_ren),
    .addr      (factor_addr),
    .din       (factor_din),
    .dout      (factor_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_1p_256x48 u_rhs (
    .clk       (clk),
    .men       (rhs_men),
    .wen       (rhs_wen),
    .ren       (rhs_ren),
    .addr      (rhs_addr),
    .din       (rhs_din),
    .dout      (rhs_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST controller
  // ---------------------------------------------------------------------------

  mbist_ctrl u_mbist_ctrl (
    .clk            (clk),
    .rst_n          (middle_rst_n),
    .start          (mbist_start),
    .running        (mbist_running),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .fail_index     (mbist_fail_index),
    .mb_req_valid   (mb_req_valid),
    .mb_req_carrier (mb_req_carrier),
    .mb_req_op      (mb_req_op),
    .mb_req_addr    (mb_req_addr),
    .mb_req_data    (mb_req_data),
    .mb_req_ready   (mb_req_ready),
    .mb_rsp_valid   (mb_rsp_valid),
    .mb_rsp_data    (mb_rsp_data),
    .evt_valid      (evt_valid),
    .evt_code       (evt_code),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .factor_dout    (factor_dout),
    .rhs_dout       (rhs_dout)
  );

endmodule
