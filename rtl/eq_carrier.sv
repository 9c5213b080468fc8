// -----------------------------------------------------------------------------
// eq_carrier.sv
// Carrier partition top
// -----------------------------------------------------------------------------
module eq_carrier
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  // samples, north edge
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sync,

  // symbols, south edge
  output logic [31:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,

  // own link
  input  logic        lnk_req_valid,
  input  logic [1:0]  lnk_req_op,
  input  logic [9:0]  lnk_req_addr,
  input  logic [31:0] lnk_req_data,
  output logic        lnk_rsp_valid,
  output logic [31:0] lnk_rsp_data,
  output logic        lnk_credit,
  output logic        lnk_evt_valid,
  output logic [1:0]  lnk_evt_code,

  // outer neighbour's link, inner side
  input  logic        fti_req_valid,
  input  logic [1:0]  fti_req_op,
  input  logic [9:0]  fti_req_addr,
  input  logic [31:0] fti_req_data,
  output logic        fti_rsp_valid,
  output logic [31:0] fti_rsp_data,
  output logic        fti_credit,
  output logic        fti_evt_valid,
  output logic [1:0]  fti_evt_code,

  // outer neighbour's link, outer side
  output logic        fto_req_valid,
  output logic [1:0]  fto_req_op,
  output logic [9:0]  fto_req_addr,
  output logic [31:0] fto_req_data,
  input  logic        fto_rsp_valid,
  input  logic [31:0] fto_rsp_data,
  input  logic        fto_credit,
  input  logic        fto_evt_valid,
  input  logic [1:0]  fto_evt_code,

  // register bus, outer side
  input  logic        fto_rb_req_valid,
  input  logic        fto_rb_req_write,
  input  logic [9:0]  fto_rb_req_addr,
  input  logic [31:0] fto_rb_req_wdata,
  input  logic [3:0]  fto_rb_req_wstrb,
  output logic        fto_rb_rsp_valid,
  output logic        fto_rb_rsp_err,
  output logic [31:0] fto_rb_rsp_data,
  output logic        fto_rb_credit,

  // register bus, inner side
  output logic        fti_rb_req_valid,
  output logic        fti_rb_req_write,
  output logic [9:0]  fti_rb_req_addr,
  output logic [31:0] fti_rb_req_wdata,
  output logic [3:0]  fti_rb_req_wstrb,
  input  logic        fti_rb_rsp_valid,
  input  logic        fti_rb_rsp_err,
  input  logic [31:0] fti_rb_rsp_data,
  input  logic        fti_rb_credit
);

  // Chains are stitched by the flow.
  assign scan_out = 5'b00000;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic rst_local_n;

  reset_retime u_reset_retime (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_local_n (rst_local_n)
  );

  // ---------------------------------------------------------------------------
  // Feedthroughs
  // ---------------------------------------------------------------------------
  logic        mid_req_valid;
  logic [1:0]  mid_req_op;
  logic [9:0]  mid_req_addr;
  logic [31:0] mid_req_data;
  logic        mid_rsp_valid;
  logic [31:0] mid_rsp_data;
  logic        mid_credit;
  logic        mid_evt_valid;
  logic [1:0]  mid_evt_code;
  logic        mid_rb_req_valid;
  logic        mid_rb_req_write;
  logic [9:0]  mid_rb_req_addr;
  logic [31:0] mid_rb_req_wdata;
  logic [3:0]  mid_rb_req_wstrb;
  logic        mid_rb_rsp_valid;
  logic        mid_rb_rsp_err;
  logic [31:0] mid_rb_rsp_data;
  logic        mid_rb_credit;

  feedthrough u_ft_inner (
    .clk              (clk),
    .rst_n            (rst_local_n),
    .link_req_valid_d (fti_req_valid),
    .link_req_op_d    (fti_req_op),
    .link_req_addr_d  (fti_req_addr),
    .link_req_data_d  (fti_req_data),
    .link_req_valid_q (mid_req_valid),
    .link_req_op_q    (mid_req_op),
    .link_req_addr_q  (mid_req_addr),
    .link_req_data_q  (mid_req_data),
    .link_rsp_valid_d (mid_rsp_valid),
    .link_rsp_data_d  (mid_rsp_data),
    .link_credit_d    (mid_credit),
    .link_evt_valid_d (mid_evt_valid),
    .link_evt_code_d  (mid_evt_code),
    .link_rsp_valid_q (fti_rsp_valid),
    .link_rsp_data_q  (fti_rsp_data),
    .link_credit_q    (fti_credit),
    .link_evt_valid_q (fti_evt_valid),
    .link_evt_code_q  (fti_evt_code),
    .rb_req_valid_d   (mid_rb_req_valid),
    .rb_req_write_d   (mid_rb_req_write),
    .rb_req_addr_d    (mid_rb_req_addr),
    .rb_req_wdata_d   (mid_rb_req_wdata),
    .rb_req_wstrb_d   (mid_rb_req_wstrb),
    .rb_req_valid_q   (fti_rb_req_valid),
    .rb_req_write_q   (fti_rb_req_write),
    .rb_req_addr_q    (fti_rb_req_addr),
    .rb_req_wdata_q   (fti_rb_req_wdata),
    .rb_req_wstrb_q   (fti_rb_req_wstrb),
    .rb_rsp_valid_d   (fti_rb_rsp_valid),
    .rb_rsp_err_d     (fti_rb_rsp_err),
    .rb_rsp_data_d    (fti_rb_rsp_data),
    .rb_credit_d      (fti_rb_credit),
    .rb_rsp_valid_q   (mid_rb_rsp_valid),
    .rb_rsp_err_q     (mid_rb_rsp_err),
    .rb_rsp_data_q    (mid_rb_rsp_data),
    .rb_credit_q      (mid_rb_credit)
  );

  feedthrough u_ft_outer (
    .clk              (clk),
    .rst_n            (rst_local_n),
    .link_req_valid_d (mid_req_valid),
    .link_req_op_d    (mid_req_op),
    .link_req_addr_d  (mid_req_addr),
    .link_req_data_d  (mid_req_data),
    .link_req_valid_q (fto_req_valid),
    .link_req_op_q    (fto_req_op),
    .link_req_addr_q  (fto_req_addr),
    .link_req_data_q  (fto_req_data),
    .link_rsp_valid_d (fto_rsp_valid),
    .link_rsp_data_d  (fto_rsp_data),
    .link_credit_d    (fto_credit),
    .link_evt_valid_d (fto_evt_valid),
    .link_evt_code_d  (fto_evt_code),
    .link_rsp_valid_q (mid_rsp_valid),
    .link_rsp_data_q  (mid_rsp_data),
    .link_credit_q    (mid_credit),
    .link_evt_valid_q (mid_evt_valid),
    .link_evt_code_q  (mid_evt_code),
    .rb_req_valid_d   (fto_rb_req_valid),
    .rb_req_write_d   (fto_rb_req_write),
    .rb_req_addr_d    (fto_rb_req_addr),
    .rb_req_wdata_d   (fto_rb_req_wdata),
    .rb_req_wstrb_d   (fto_rb_req_wstrb),
    .rb_req_valid_q   (mid_rb_req_valid),
    .rb_req_write_q   (mid_rb_req_write),
    .rb_req_addr_q    (mid_rb_req_addr),
    .rb_req_wdata_q   (mid_rb_req_wdata),
    .rb_req_wstrb_q   (mid_rb_req_wstrb),
    .rb_rsp_valid_d   (mid_rb_rsp_valid),
    .rb_rsp_err_d     (mid_rb_rsp_err),
    .rb_rsp_data_d    (mid_rb_rsp_data),
    .rb_credit_d      (mid_rb_credit),
    .rb_rsp_valid_q   (fto_rb_rsp_valid),
    .rb_rsp_err_q     (fto_rb_rsp_err),
    .rb_rsp_data_q    (fto_rb_rsp_data),
    .rb_credit_q      (fto_rb_credit)
  );

  // ---------------------------------------------------------------------------
  // Link node and registers
  // ---------------------------------------------------------------------------
  logic        lk_valid;
  logic        lk_write;
  logic [9:0]  lk_addr;
  logic [31:0] lk_wdata;
  logic        lk_ready;
  logic        lk_rdata_valid;
  logic [31:0] lk_rdata;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        stats_done;
  logic        stats_bank;
  logic        mbist_done;

  link_node u_link_node (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_op     (lnk_req_op),
    .lnk_req_addr   (lnk_req_addr),
    .lnk_req_data   (lnk_req_data),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_data   (lnk_rsp_data),
    .lnk_credit     (lnk_credit),
    .lnk_evt_valid  (lnk_evt_valid),
    .lnk_evt_code   (lnk_evt_code),
    .lk_valid       (lk_valid),
    .lk_write       (lk_write),
    .lk_addr        (lk_addr),
    .lk_wdata       (lk_wdata),
    .lk_ready       (lk_ready),
    .lk_rdata_valid (lk_rdata_valid),
    .lk_rdata       (lk_rdata),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .stats_done     (stats_done),
    .stats_bank     (stats_bank),
    .mbist_done     (mbist_done)
  );

  logic                       window_start;
  logic                       running;
  logic                       overrun_set;
  logic                       mbist_start;
  logic                       mbist_result_done;
  logic                       mbist_result_fail;
  logic [3:0]                 mbist_result_mask;
  logic                       enable;
  logic [4:0]                 sym_shift;
  logic [41:0]                lc_init;
  logic                       taps_done_valid;
  logic                       taps_done_bank;
  logic [NUM_USERS-1:0]       act_user_en;
  logic [NUM_USERS-1:0][41:0] act_mask_i;
  logic [NUM_USERS-1:0][41:0] act_mask_q;
  logic [NUM_USERS-1:0][10:0] act_cover;
  logic [NUM_USERS-1:0][4:0]  act_delay;

  carrier_regs u_carrier_regs (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .test_en           (scan_en),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .window_start      (window_start),
    .running           (running),
    .overrun_set       (overrun_set),
    .mbist_start       (mbist_start),
    .mbist_result_done (mbist_result_done),
    .mbist_result_fail (mbist_result_fail),
    .mbist_result_mask (mbist_result_mask),
    .enable            (enable),
    .sym_shift         (sym_shift),
    .lc_init           (lc_init),
    .taps_done_valid   (taps_done_valid),
    .taps_done_bank    (taps_done_bank),
    .act_user_en       (act_user_en),
    .act_mask_i        (act_mask_i),
    .act_mask_q        (act_mask_q),
    .act_cover         (act_cover),
    .act_delay         (act_delay)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic [63:0] smpbuf0_dout;
  logic [63:0] smpbuf1_dout;
  logic [31:0] stat_re_a_dout;
  logic [31:0] stat_im_a_dout;
  logic [31:0] stat_re_b_dout;
  logic [31:0] stat_im_b_dout;

  mbist_engine u_mbist_engine (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .test_en      (scan_en),
    .start        (mbist_start),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .smpbuf0_dout (smpbuf0_dout),
    .smpbuf1_dout (smpbuf1_dout),
    .stat_re_dout (stat_re_a_dout),
    .stat_im_dout (stat_im_a_dout),
    .done         (mbist_done),
    .result_done  (mbist_result_done),
    .result_fail  (mbist_result_fail),
    .result_mask  (mbist_result_mask)
  );

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------
  logic        smpbuf0_men;
  logic        smpbuf0_wen;
  logic        smpbuf0_ren;
  logic [8:0]  smpbuf0_addr;
  logic [63:0] smpbuf0_din;
  logic        smpbuf1_men;
  logic        smpbuf1_wen;
  logic        smpbuf1_ren;
  logic [8:0]  smpbuf1_addr;
  logic [63:0] smpbuf1_din;
  logic        stat_re_a_men;
  logic        stat_re_a_wen;
  logic        stat_re_a_ren;
  logic [8:0]  stat_re_a_addr;
  logic [31:0] stat_re_a_din;
  logic        stat_re_b_men;
  logic        stat_re_b_wen;
  logic        stat_re_b_ren;
  logic [8:0]  stat_re_b_addr;
  logic [31:0] stat_re_b_din;
  logic        stat_im_a_men;
  logic        stat_im_a_wen;
  logic        stat_im_a_ren;
  logic [8:0]  stat_im_a_addr;
  logic [31:0] stat_im_a_din;
  logic        stat_im_b_men;
  logic        stat_im_b_wen;
  logic        stat_im_b_ren;
  logic [8:0]  stat_im_b_addr;
  logic [31:0] stat_im_b_din;

  sram_1p_512x64 u_smpbuf0 (
    .clk       (clk),
    .men       (smpbuf0_men),
    .wen       (smpbuf0_wen),
    .ren       (smpbuf0_ren),
    .addr      (smpbuf0_addr),
    .din       (smpbuf0_din),
    .dout      (smpbuf0_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_1p_512x64 u_smpbuf1 (
    .clk       (clk),
    .men       (smpbuf1_men),
    .wen       (smpbuf1_wen),
    .ren       (smpbuf1_ren),
    .addr      (smpbuf1_addr),
    .din       (smpbuf1_din),
    .dout      (smpbuf1_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  // BIST writes and reads through port A
  sram_2p_512x32 u_stat_re (
    .clk         (clk),
    .a_men       (stat_re_a_men),
    .a_wen       (stat_re_a_wen),
    .a_ren       (stat_re_a_ren),
    .a_addr      (stat_re_a_addr),
    .a_din       (stat_re_a_din),
    .a_dout      (stat_re_a_dout),
    .b_men       (stat_re_b_men),
    .b_wen       (stat_re_b_wen),
    .b_ren       (stat_re_b_ren),
    .b_addr      (stat_re_b_addr),
    .b_din       (stat_re_b_din),
    .b_dout      (stat_re_b_dout),
    .bist_en     (bist_en),
    .a_bist_men  (bist_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  ({32{bist_data}}),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr (9'd0),
    .b_bist_din  (32'd0)
  );

  sram_2p_512x32 u_stat_im (
    .clk         (clk),
    .a_men       (stat_im_a_men),
    .a_wen       (stat_im_a_wen),
    .a_ren       (stat_im_a_ren),
    .a_addr      (stat_im_a_addr),
    .a_din       (stat_im_a_din),
    .a_dout      (stat_im_a_dout),
    .b_men       (stat_im_b_men),
    .b_wen       (stat_im_b_wen),
    .b_ren       (stat_im_b_ren),
    .b_addr      (stat_im_b_addr),
    .b_din       (stat_im_b_din),
    .b_dout      (stat_im_b_dout),
    .bist_en     (bist_en),
    .a_bist_men  (bist_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  ({32{bist_data}}),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr (9'd0),
    .b_bist_din  (32'd0)
  );

  // ---------------------------------------------------------------------------
  // Sample capture and code generators
  // ---------------------------------------------------------------------------
  logic                       chip_valid;
  logic [31:0]                chip_data;
  logic                       first_chip;
  logic [14:0]                chip_index;
  logic [15:0]                window_index;
  logic                       bank;
  logic [9:0]                 in_window_chip;
  logic                       enable_rise;

  smp_capture u_smp_capture (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_sync       (smp_sync),
    .enable         (enable),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .running        (running),
    .first_chip     (first_chip),
    .chip_index     (chip_index),
    .window_start   (window_start),
    .window_index   (window_index),
    .bank           (bank),
    .in_window_chip (in_window_chip),
    .enable_rise    (enable_rise)
  );

  logic                       ref_strobe;
  logic [NUM_USERS-1:0]       ref_valid;
  logic [NUM_USERS-1:0]       ref_a;
  logic [NUM_USERS-1:0]       ref_b;
  logic                       replay_load;
  logic                       replay_bank;
  logic                       replay_step;
  logic [NUM_USERS-1:0]       rep_a;
  logic [NUM_USERS-1:0]       rep_b;
  logic [NUM_USERS-1:0][10:0] rep_cover;
  logic [NUM_USERS-1:0][4:0]  rep_delay;
  logic [NUM_USERS-1:0]       rep_user_en;

  pn_gen u_pn_gen (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .chip_valid   (chip_valid),
    .running      (running),
    .first_chip   (first_chip),
    .chip_index   (chip_index),
    .window_start (window_start),
    .bank         (bank),
    .lc_init      (lc_init),
    .act_user_en  (act_user_en),
    .act_mask_i   (act_mask_i),
    .act_mask_q   (act_mask_q),
    .act_cover    (act_cover),
    .act_delay    (act_delay),
    .ref_strobe   (ref_strobe),
    .ref_valid    (ref_valid),
    .ref_a        (ref_a),
    .ref_b        (ref_b),
    .replay_load  (replay_load),
    .replay_bank  (replay_bank),
    .replay_step  (replay_step),
    .rep_a        (rep_a),
    .rep_b        (rep_b),
    .rep_cover    (rep_cover),
    .rep_delay    (rep_delay),
    .rep_user_en  (rep_user_en)
  );

  // ---------------------------------------------------------------------------
  // Sample buffer
  // ---------------------------------------------------------------------------
  logic        rd_valid;
  logic        rd_bank;
  logic [8:0]  rd_addr;
  logic        rd_ready;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic [25:0] chips_stored;

  sample_buffer u_sample_buffer (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .scan_en        (scan_en),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .running        (running),
    .first_chip     (first_chip),
    .bank           (bank),
    .in_window_chip (in_window_chip),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_ready       (rd_ready),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .chips_stored   (chips_stored),
    .smpbuf0_men    (smpbuf0_men),
    .smpbuf0_wen    (smpbuf0_wen),
    .smpbuf0_ren    (smpbuf0_ren),
    .smpbuf0_addr   (smpbuf0_addr),
    .smpbuf0_din    (smpbuf0_din),
    .smpbuf0_dout   (smpbuf0_dout),
    .smpbuf1_men    (smpbuf1_men),
    .smpbuf1_wen    (smpbuf1_wen),
    .smpbuf1_ren    (smpbuf1_ren),
    .smpbuf1_addr   (smpbuf1_addr),
    .smpbuf1_din    (smpbuf1_din),
    .smpbuf1_dout   (smpbuf1_dout)
  );

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  logic        acc_rd_valid;
  logic [8:0]  acc_rd_addr;
  logic [31:0] acc_rdata_re;
  logic [31:0] acc_rdata_im;
  logic        acc_wr_valid;
  logic [8:0]  acc_wr_addr;
  logic [31:0] acc_wr_re;
  logic [31:0] acc_wr_im;
  logic        acc_wr_last;

  stat_accum u_stat_accum (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .scan_en        (scan_en),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .running        (running),
    .bank           (bank),
    .in_window_chip (in_window_chip),
    .enable_rise    (enable_rise),
    .ref_strobe     (ref_strobe),
    .ref_valid      (ref_valid),
    .ref_a          (ref_a),
    .ref_b          (ref_b),
    .acc_rd_valid   (acc_rd_valid),
    .acc_rd_addr    (acc_rd_addr),
    .acc_rdata_re   (acc_rdata_re),
    .acc_rdata_im   (acc_rdata_im),
    .acc_wr_valid   (acc_wr_valid),
    .acc_wr_addr    (acc_wr_addr),
    .acc_wr_re      (acc_wr_re),
    .acc_wr_im      (acc_wr_im),
    .acc_wr_last    (acc_wr_last)
  );

  logic        tap_valid;
  logic [8:0]  tap_addr;
  logic        tap_ready;
  logic        tap_rdata_valid;
  logic [31:0] tap_re;
  logic [31:0] tap_im;

  stat_mem u_stat_mem (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .scan_en         (scan_en),
    .acc_rd_valid    (acc_rd_valid),
    .acc_rd_addr     (acc_rd_addr),
    .acc_rdata_re    (acc_rdata_re),
    .acc_rdata_im    (acc_rdata_im),
    .acc_wr_valid    (acc_wr_valid),
    .acc_wr_addr     (acc_wr_addr),
    .acc_wr_re       (acc_wr_re),
    .acc_wr_im       (acc_wr_im),
    .acc_wr_last     (acc_wr_last),
    .lk_valid        (lk_valid),
    .lk_write        (lk_write),
    .lk_addr         (lk_addr),
    .lk_wdata        (lk_wdata),
    .lk_ready        (lk_ready),
    .lk_rdata_valid  (lk_rdata_valid),
    .lk_rdata        (lk_rdata),
    .tap_valid       (tap_valid),
    .tap_addr        (tap_addr),
    .tap_ready       (tap_ready),
    .tap_rdata_valid (tap_rdata_valid),
    .tap_re          (tap_re),
    .tap_im          (tap_im),
    .stats_done      (stats_done),
    .stats_bank      (stats_bank),
    .stat_re_a_men   (stat_re_a_men),
    .stat_re_a_wen   (stat_re_a_wen),
    .stat_re_a_ren   (stat_re_a_ren),
    .stat_re_a_addr  (stat_re_a_addr),
    .stat_re_a_din   (stat_re_a_din),
    .stat_re_a_dout  (stat_re_a_dout),
    .stat_re_b_men   (stat_re_b_men),
    .stat_re_b_wen   (stat_re_b_wen),
    .stat_re_b_ren   (stat_re_b_ren),
    .stat_re_b_addr  (stat_re_b_addr),
    .stat_re_b_din   (stat_re_b_din),
    .stat_im_a_men   (stat_im_a_men),
    .stat_im_a_wen   (stat_im_a_wen),
    .stat_im_a_ren   (stat_im_a_ren),
    .stat_im_a_addr  (stat_im_a_addr),
    .stat_im_a_din   (stat_im_a_din),
    .stat_im_a_dout  (stat_im_a_dout),
    .stat_im_b_men   (stat_im_b_men),
    .stat_im_b_wen   (stat_im_b_wen),
    .stat_im_b_ren   (stat_im_b_ren),
    .stat_im_b_addr  (stat_im_b_addr),
    .stat_im_b_din   (stat_im_b_din)
  );

  // ---------------------------------------------------------------------------
  // Equalizer and symbol output
  // ---------------------------------------------------------------------------
  logic                  z_valid;
  logic [3:0]            z_chip;
  logic [1:0][29:0]      z_re;
  logic [1:0][29:0]      z_im;
  logic [1:0]            lane_on;
  logic [1:0][2:0]       lane_user;
  logic [1:0][10:0]      lane_cover;
  logic                  window_begin;
  logic                  despread_busy;
  logic [4:0]            sym_credits;
  logic [2:0]            sym_reserve;
  logic                  hdr_push;
  logic [15:0]           hdr_window;
  logic                  overrun;
  logic                  overrun_flag_set;
  logic                  sym_push;
  logic [31:0]           sym_word;

  fir u_fir (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .scan_en         (scan_en),
    .enable_rise     (enable_rise),
    .window_start    (window_start),
    .window_index    (window_index),
    .taps_done_valid (taps_done_valid),
    .taps_done_bank  (taps_done_bank),
    .stats_done      (stats_done),
    .stats_bank      (stats_bank),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_ready        (rd_ready),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .chips_stored    (chips_stored[16:0]),
    .tap_valid       (tap_valid),
    .tap_addr        (tap_addr),
    .tap_ready       (tap_ready),
    .tap_rdata_valid (tap_rdata_valid),
    .tap_re          (tap_re),
    .tap_im          (tap_im),
    .replay_load     (replay_load),
    .replay_bank     (replay_bank),
    .rep_user_en     (rep_user_en),
    .rep_delay       (rep_delay),
    .rep_cover       (rep_cover),
    .z_valid         (z_valid),
    .z_chip          (z_chip),
    .z_re            (z_re),
    .z_im            (z_im),
    .lane_on         (lane_on),
    .lane_user       (lane_user),
    .lane_cover      (lane_cover),
    .window_begin    (window_begin),
    .despread_busy   (despread_busy),
    .sym_credits     (sym_credits),
    .sym_reserve     (sym_reserve),
    .hdr_push        (hdr_push),
    .hdr_window      (hdr_window),
    .overrun         (overrun),
    .overrun_flag_set (overrun_flag_set)
  );

  despread u_despread (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .sym_shift     (sym_shift),
    .window_begin  (window_begin),
    .z_valid       (z_valid),
    .z_chip        (z_chip),
    .z_re          (z_re),
    .z_im          (z_im),
    .lane_on       (lane_on),
    .lane_user     (lane_user),
    .lane_cover    (lane_cover),
    .rep_a         (rep_a),
    .rep_b         (rep_b),
    .replay_step   (replay_step),
    .sym_push      (sym_push),
    .sym_word      (sym_word),
    .despread_busy (despread_busy)
  );

  sym_out u_sym_out (
    .clk         (clk),
    .rst_n       (rst_local_n),
    .sym_push    (sym_push),
    .sym_word    (sym_word),
    .hdr_push    (hdr_push),
    .hdr_window  (hdr_window),
    .overrun     (overrun),
    .overrun_flag_set (overrun_flag_set),
    .sym_reserve (sym_reserve),
    .sym_credits (sym_credits),
    .overrun_set (overrun_set),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready)
  );

endmodule
