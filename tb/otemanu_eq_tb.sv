// -----------------------------------------------------------------------------
// otemanu_eq_tb.sv
// Chip testbench for otemanu_eq
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module otemanu_eq_tb;

  import eq_pkg::NUM_USERS;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int CARRIERS        = 4;
  localparam int CHIP_CYCLES     = 96;
  localparam int WINDOW_CHIPS    = 1024;
  localparam int SLOT_MAX        = 8192;
  localparam int SYM_MAX         = 16384;
  localparam int WIN_MAX         = 8;
  localparam int COV_LINES       = 272;
  localparam int TAP_LINES       = 192;
  localparam int LAYOUT_USERS    = 6;
  localparam int REG_MAX         = 1024;
  localparam int STREAMS         = 19;
  localparam int HEADER_KEY      = 18;
  localparam int CORE_RESET_MIN  = 16;
  localparam int AXI_RESET_MIN   = 16;
  localparam int WRITE_SETTLE    = 64;

  // chips of the next window read by a user at the largest delay, plus one
  localparam int MAX_DELAY_CHIPS = 36;

  // top registers
  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_DIAG_LOAD    = 12'h004;
  localparam logic [11:0] A_PIVOT_FLOOR  = 12'h008;
  localparam logic [11:0] A_SOLVE_STATUS = 12'h00C;
  localparam logic [11:0] A_SOLVE_LAST   = 12'h010;
  localparam logic [11:0] A_SOLVE_MAX    = 12'h014;
  localparam logic [11:0] A_SOLVE_COUNT  = 12'h018;
  localparam logic [11:0] A_MBIST_CTRL   = 12'h020;
  localparam logic [11:0] A_MBIST_STATUS = 12'h024;
  localparam logic [11:0] A_STAT_SEL     = 12'h030;
  localparam logic [11:0] A_CARRIER      = 12'h400;
  localparam logic [11:0] A_STAT_WINDOW  = 12'hC00;

  // carrier register offsets in words
  localparam int R_CTRL         = 'h00;
  localparam int R_STATUS       = 'h01;
  localparam int R_LC_INIT_LO   = 'h02;
  localparam int R_LC_INIT_HI   = 'h03;
  localparam int R_USER_EN      = 'h04;
  localparam int R_COMMIT       = 'h05;
  localparam int R_USER_BASE    = 'h08;
  localparam int R_MBIST_START  = 'h40;
  localparam int R_MBIST_RESULT = 'h41;
  localparam int R_TAPS_DONE    = 'h7F;

  localparam logic [31:0] ID_VALUE    = 32'h4F45_5100 | NUM_USERS;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_1000;
  localparam logic [31:0] COVER_RESET = 32'h0000_0482;

  // ABORTED is the bench's own mark for a transfer cut by a reset or a time-out
  localparam logic [1:0] OKAY    = 2'b00;
  localparam logic [1:0] SLVERR  = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;

  // ---------------------------------------------------------------------------
  // Clock, run selection, watchdog
  // ---------------------------------------------------------------------------

  real     period_ns;
  string   test_name;
  int      seed;
  logic    clk;
  longint  cycle;
  longint  watchdog_cycles;
  int      errors;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.477;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial watchdog_cycles = 200_000;
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog at cycle %0d in run %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR: [%0d] %s", cycle, message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------

  logic        rst_n;
  logic        axi_aresetn;
  logic [31:0] smp_data  [CARRIERS];
  logic        smp_valid [CARRIERS];
  logic        smp_sync  [CARRIERS];
  logic [31:0] sym_data  [CARRIERS];
  logic        sym_valid [CARRIERS];
  logic        sym_ready [CARRIERS];

  logic        axi_aclk;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        test_mode;
  logic        scan_en;
  logic [22:0] scan_in;
  logic [22:0] scan_out;

  otemanu_eq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp0_data   (smp_data[0]),
    .smp0_valid  (smp_valid[0]),
    .smp0_sync   (smp_sync[0]),
    .smp1_data   (smp_data[1]),
    .smp1_valid  (smp_valid[1]),
    .smp1_sync   (smp_sync[1]),
    .smp2_data   (smp_data[2]),
    .smp2_valid  (smp_valid[2]),
    .smp2_sync   (smp_sync[2]),
    .smp3_data   (smp_data[3]),
    .smp3_valid  (smp_valid[3]),
    .smp3_sync   (smp_sync[3]),
    .sym0_data   (sym_data[0]),
    .sym0_valid  (sym_valid[0]),
    .sym0_ready  (sym_ready[0]),
    .sym1_data   (sym_data[1]),
    .sym1_valid  (sym_valid[1]),
    .sym1_ready  (sym_ready[1]),
    .sym2_data   (sym_data[2]),
    .sym2_valid  (sym_valid[2]),
    .sym2_ready  (sym_ready[2]),
    .sym3_data   (sym_data[3]),
    .sym3_valid  (sym_valid[3]),
    .sym3_ready  (sym_ready[3]),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Port protocol checks
  // ---------------------------------------------------------------------------

  logic checks_on;
  int   axi_violations;
  int   sym_violations [CARRIERS];

  axi_lite_check u_axi_check (
    .clk        (axi_aclk),
    .enable     (checks_on),
    .aresetn    (axi_aresetn),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .awaddr     (axi_awaddr),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .wdata      (axi_wdata),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .bresp      (axi_bresp),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp),
    .violations (axi_violations)
  );

  for (genvar c = 0; c < CARRIERS; c++) begin : g_sym_check
    sym_port_check u_sym_check (
      .clk        (clk),
      .enable     (checks_on && rst_n),
      .data       (sym_data[c]),
      .valid      (sym_valid[c]),
      .ready      (sym_ready[c]),
      .violations (sym_violations[c])
    );
  end

  // Ready outputs must be low while the logic behind them is in reset. The
  // count allows for the synchronizer and retiming stages after the port.
  localparam int RESET_SETTLE = 5;

  // The divider is initialized once both synchronizers pass the reset, so
  // axi_aclk is checked from the eighth cycle of the overlap.
  localparam int DIVIDER_SETTLE = 8;

  int core_low_cycles;
  int axi_low_cycles;
  int both_low_cycles;

  always @(negedge clk) begin
    core_low_cycles <= rst_n ? 0 : core_low_cycles + 1;
    axi_low_cycles  <= axi_aresetn ? 0 : axi_low_cycles + 1;
    both_low_cycles <= (rst_n || axi_aresetn) ? 0 : both_low_cycles + 1;
    if (checks_on) begin
      if (both_low_cycles >= DIVIDER_SETTLE && axi_aclk !== 1'b0) fail("axi_aclk not held low during both resets");
      if ((core_low_cycles >= RESET_SETTLE || axi_low_cycles >= RESET_SETTLE)
          && (axi_awready || axi_wready || axi_arready)) begin
        fail("AXI ready high during a reset");
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (core_low_cycles >= RESET_SETTLE && sym_valid[c]) begin
          fail($sformatf("sym%0d_valid high during core reset", c));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Inputs change at the core falling edge inside the high phase of axi_aclk
  // and outputs are sampled at the falling edge inside its low phase, so no
  // bench action coincides with a rising edge of either clock.
  logic    axi_busy;
  logic    axi_abort;
  int      axi_last_cycles;
  realtime axi_free_time;

  initial begin
    axi_busy      = 1'b0;
    axi_abort     = 1'b0;
    axi_free_time = -1.0;
  end

  localparam int AXI_TIMEOUT = 4000;

  function automatic logic axi_stop();
    return axi_abort || !axi_aresetn;
  endfunction

  task automatic axi_drive_point();
    do @(negedge clk); while (axi_aclk !== 1'b1 && !axi_stop());
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_aclk !== 1'b0 && !axi_stop());
  endtask

  // A transfer may start at the drive point where the previous one ended.
  task automatic axi_start_point();
    if ($realtime != axi_free_time || axi_stop()) axi_drive_point();
  endtask

  task automatic axi_end_point();
    axi_drive_point();
    axi_idle();
    axi_free_time = $realtime;
  endtask

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endtask

  task automatic axi_lock();
    while (axi_busy) @(negedge clk);
    axi_busy = 1'b1;
  endtask

  // AXI cycles by which AW leads W (negative: W leads AW)
  int         axi_write_lead;
  logic [3:0] axi_write_strobes;

  initial begin
    axi_write_lead    = 0;
    axi_write_strobes = 4'hF;
  end

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    logic aw_done;
    logic w_done;
    int   gap;
    longint start;
    start = cycle;
    aw_done = 1'b0;
    w_done  = 1'b0;
    resp    = ABORTED;
    gap     = axi_write_lead < 0 ? -axi_write_lead : axi_write_lead;
    axi_start_point();
    if (axi_stop()) begin
      axi_idle();
      return;
    end

    // The channel that trails carries a wrong payload until its valid rises,
    // so a slave that acts before both handshakes writes the wrong value.
    axi_awaddr  = address;
    axi_awvalid = axi_write_lead >= 0;
    axi_wdata   = data;
    axi_wstrb   = axi_write_strobes;
    axi_wvalid  = axi_write_lead <= 0;
    axi_bready  = 1'b1;
    if (axi_write_lead > 0) axi_wdata = ~data;
    if (axi_write_lead < 0) axi_awaddr = address ^ 12'h040;

    forever begin
      axi_sample_point();
      if (axi_stop()) begin
        axi_idle();
        return;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI access to %03h got no response in %0d cycles", address, AXI_TIMEOUT));
        axi_idle();
        return;
      end
      if ((axi_awvalid && axi_awready) != (axi_wvalid && axi_wready)) begin
        fail($sformatf("write %03h: AW and W handshakes in different cycles", address));
      end
      if (axi_awvalid && axi_awready) aw_done = 1'b1;
      if (axi_wvalid && axi_wready) w_done = 1'b1;
      if (aw_done && w_done && axi_bvalid) begin
        resp = axi_bresp;
        axi_end_point();
        axi_last_cycles = int'(cycle - start);
        return;
      end
      axi_drive_point();
      if (axi_stop()) begin
        axi_idle();
        return;
      end
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;

      // trailing channel
      if (gap > 0) begin
        gap--;
        if (gap == 0 && axi_write_lead > 0) begin
          axi_wdata  = data;
          axi_wvalid = 1'b1;
        end else if (gap == 0) begin
          axi_awaddr  = address;
          axi_awvalid = 1'b1;
        end
      end
    end
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    logic ar_done;
    longint start;
    start = cycle;
    ar_done = 1'b0;
    resp    = ABORTED;
    data    = 32'h0;
    axi_start_point();
    if (axi_stop()) begin
      axi_idle();
      return;
    end
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    forever begin
      axi_sample_point();
      if (axi_stop()) begin
        axi_idle();
        return;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI access to %03h got no response in %0d cycles", address, AXI_TIMEOUT));
        axi_idle();
        return;
      end
      if (axi_arvalid && axi_arready) ar_done = 1'b1;
      if (ar_done && axi_rvalid) begin
        data = axi_rdata;
        resp = axi_rresp;
        axi_end_point();
        axi_last_cycles = int'(cycle - start);
        return;
      end
      axi_drive_point();
      if (axi_stop()) begin
        axi_idle();
        return;
      end
      if (ar_done) axi_arvalid = 1'b0;
    end
  endtask

  // A read and a write open at the same time. The write is raised
  // write_delay AXI cycles after the read address, and RREADY follows RVALID
  // by rready_delay cycles.
  task automatic axi_read_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                input logic [31:0] write_data, input int write_delay, input int rready_delay,
                                output logic [31:0] read_data, output logic write_first);
    logic ar_done;
    logic aw_done;
    logic w_done;
    logic r_done;
    logic b_done;
    int   write_wait;
    int   read_wait;
    longint start;
    axi_lock();
    start       = cycle;
    ar_done     = 1'b0;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    r_done      = 1'b0;
    b_done      = 1'b0;
    read_data   = 32'h0;
    write_first = 1'b0;
    write_wait  = write_delay;
    read_wait   = rready_delay;
    axi_start_point();
    if (axi_stop()) begin
      axi_idle();
      axi_busy = 1'b0;
      return;
    end

    axi_araddr  = read_address;
    axi_arvalid = 1'b1;
    axi_rready  = rready_delay == 0;
    axi_awaddr  = write_address;
    axi_wdata   = write_data;
    axi_wstrb   = 4'hF;
    axi_awvalid = write_delay == 0;
    axi_wvalid  = write_delay == 0;
    axi_bready  = 1'b1;

    forever begin
      axi_sample_point();
      if (axi_stop()) break;
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("read %03h with write %03h got no responses in %0d cycles", read_address, write_address,
                       AXI_TIMEOUT));
        break;
      end

      // handshakes
      if (axi_awvalid && axi_awready) begin
        write_first = !ar_done;
        aw_done     = 1'b1;
      end
      if (axi_wvalid && axi_wready) w_done = 1'b1;
      if (axi_arvalid && axi_arready) ar_done = 1'b1;
      if (axi_rvalid && axi_rready) begin
        read_data = axi_rdata;
        r_done    = 1'b1;
        if (axi_rresp != OKAY) fail($sformatf("read %03h beside a write: response %0d", read_address, axi_rresp));
      end
      if (axi_bvalid && axi_bready) begin
        b_done = 1'b1;
        if (axi_bresp != OKAY) fail($sformatf("write %03h beside a read: response %0d", write_address, axi_bresp));
      end
      if (r_done && b_done) begin
        axi_end_point();
        axi_busy = 1'b0;
        return;
      end
      if (axi_rvalid && !axi_rready && read_wait > 0) read_wait--;

      axi_drive_point();
      if (axi_stop()) break;
      if (ar_done) axi_arvalid = 1'b0;
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
      if (r_done) axi_rready = 1'b0;
      if (b_done) axi_bready = 1'b0;
      if (!r_done && read_wait == 0) axi_rready = 1'b1;
      if (write_wait > 0) begin
        write_wait--;
        if (write_wait == 0) begin
          axi_awvalid = 1'b1;
          axi_wvalid  = 1'b1;
        end
      end
    end
    axi_idle();
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_lock();
    axi_write_raw(address, data, resp);
    axi_busy = 1'b0;
    if (resp != OKAY) fail($sformatf("write %03h = %08h: response %0d", address, data, resp));
  endtask

  task automatic axi_write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                  input logic [1:0] expected);
    logic [1:0] resp;
    axi_lock();
    axi_write_strobes = strobes;
    axi_write_raw(address, data, resp);
    axi_write_strobes = 4'hF;
    axi_busy = 1'b0;
    if (resp !== expected) begin
      fail($sformatf("write %03h = %08h with strobes %04b: response %0d, expected %0d", address, data, strobes,
                     resp, expected));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_lock();
    axi_read_raw(address, data, resp);
    axi_busy = 1'b0;
    if (resp != OKAY) fail($sformatf("read %03h: response %0d", address, resp));
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %03h = %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [11:0] carrier_address(input int carrier, input int offset);
    return A_CARRIER + 12'(carrier * 'h200) + 12'(offset * 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  typedef enum {REG_RW, REG_RO, REG_W1C, REG_WO, REG_NONE} access_t;

  typedef struct {
    access_t     access;
    logic [31:0] reset;
    logic [31:0] mask;
  } reg_info_t;

  function automatic reg_info_t reg_info(input logic [11:0] address);
    reg_info_t info;
    int offset;
    int user;
    int field;
    info = '{REG_NONE, 32'h0, 32'h0};
    if (address < 12'h200) begin
      case (address)
        A_ID:           info = '{REG_RO,  ID_VALUE, 32'h0};
        A_DIAG_LOAD:    info = '{REG_RW,  32'h0, 32'h00FF_FFFF};
        A_PIVOT_FLOOR:  info = '{REG_RW,  32'h0, 32'h00FF_FFFF};
        A_SOLVE_STATUS: info = '{REG_W1C, 32'h0, 32'h0000_000F};
        A_SOLVE_LAST:   info = '{REG_RO,  32'h0, 32'h0};
        A_SOLVE_MAX:    info = '{REG_RO,  32'h0, 32'h0};
        A_SOLVE_COUNT:  info = '{REG_RO,  32'h0, 32'h0};
        A_MBIST_CTRL:   info = '{REG_WO,  32'h0, 32'h0};
        A_MBIST_STATUS: info = '{REG_RO,  32'h0, 32'h0};
        A_STAT_SEL:     info = '{REG_RW,  32'h0, 32'h0000_000F};
        default:        info = '{REG_NONE, 32'h0, 32'h0};
      endcase
    end else if (address >= A_CARRIER && address < A_STAT_WINDOW) begin
      offset = (int'(address) - int'(A_CARRIER)) % 'h200 / 4;
      case (offset)
        R_CTRL:         info = '{REG_RW,  CTRL_RESET, 32'h0000_1F01};
        R_STATUS:       info = '{REG_RO,  32'h0, 32'h0};
        R_LC_INIT_LO:   info = '{REG_RW,  32'h0, 32'hFFFF_FFFF};
        R_LC_INIT_HI:   info = '{REG_RW,  32'h0, 32'h0000_03FF};
        R_USER_EN:      info = '{REG_RW,  32'h0, 32'((1 << NUM_USERS) - 1)};
        R_COMMIT:       info = '{REG_WO,  32'h0, 32'h0};
        R_MBIST_START:  info = '{REG_WO,  32'h0, 32'h0};
        R_MBIST_RESULT: info = '{REG_RO,  32'h0, 32'h0};
        R_TAPS_DONE:    info = '{REG_WO,  32'h0, 32'h0};
        default: begin
          if (offset >= R_USER_BASE && offset < R_USER_BASE + 8 * LAYOUT_USERS) begin
            user  = (offset - R_USER_BASE) / 8;
            field = (offset - R_USER_BASE) % 8;
            if (user < NUM_USERS) begin
              case (field)
                0, 2:    info = '{REG_RW, 32'h0, 32'hFFFF_FFFF};
                1, 3:    info = '{REG_RW, 32'h0, 32'h0000_03FF};
                4:       info = '{REG_RW, COVER_RESET, 32'h0000_07F3};
                5:       info = '{REG_RW, 32'h0, 32'h0000_001F};
                default: info = '{REG_NONE, 32'h0, 32'h0};
              endcase
            end
          end
        end
      endcase
    end
    return info;
  endfunction

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  string       case_name;
  logic [31:0] meta [0:31];
  logic [63:0] reg_lines [0:REG_MAX-1];
  logic [63:0] file_regs [0:REG_MAX-1];
  logic [35:0] file_samples [0:SLOT_MAX-1];
  logic [31:0] file_words [0:SYM_MAX-1];

  int          slots;
  int          reg_count;
  logic [35:0] samples   [CARRIERS][SLOT_MAX];
  logic [31:0] exp_sym   [CARRIERS][SYM_MAX];
  int          exp_ord   [CARRIERS][SYM_MAX];
  int          exp_count [CARRIERS];
  int          win_count [CARRIERS];
  int          win_first [CARRIERS][WIN_MAX];
  int          win_size  [CARRIERS][WIN_MAX];
  int          win_k     [CARRIERS][WIN_MAX];
  logic [31:0] exp_cov   [CARRIERS][WIN_MAX * COV_LINES];
  logic [31:0] exp_taps  [CARRIERS][WIN_MAX * TAP_LINES];
  int          enable_slot [CARRIERS];
  int          sync_slot   [CARRIERS];
  logic        expect_status_known;
  logic [3:0]  expect_solve_status;

  task automatic read_meta(input string name);
    for (int i = 0; i < 32; i++) meta[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[0] == 0 || meta[0] > SLOT_MAX || meta[1] > REG_MAX) begin
      fail($sformatf("case %s: meta.hex missing or out of range", name));
      finish_run();
    end
    if (meta[11] != NUM_USERS) fail($sformatf("case %s made for %0d users, chip has %0d", name, meta[11], NUM_USERS));
  endtask

  // Carrier c is taken from case names[c]. Top register writes come from
  // names[0], so mixed cases must share DIAG_LOAD and PIVOT_FLOOR.
  task automatic load_mix(input string names [CARRIERS]);
    string folder;
    int ord;
    int count;
    int index;
    logic [63:0] line;
    case_name = names[0];
    for (int c = 1; c < CARRIERS; c++) if (names[c] != names[c - 1]) case_name = {case_name, "+", names[c]};
    slots = 0;
    reg_count = 0;
    expect_status_known = 1'b1;
    expect_solve_status = 4'h0;

    for (int c = 0; c < CARRIERS; c++) begin
      folder = {"tests/cases/", names[c], "/"};
      read_meta(names[c]);
      if (int'(meta[0]) > slots) slots = int'(meta[0]);
      if (meta[12] == 32'hFFFF_FFFF) expect_status_known = 1'b0;
      expect_solve_status[c] = meta[12][c];

      // this carrier's writes, and the top's from the first case
      for (int i = 0; i < REG_MAX; i++) file_regs[i] = '1;
      count = int'(meta[1]);
      if (count > 0) $readmemh({folder, "regs.hex"}, file_regs);
      for (int i = 0; i < count; i++) begin
        line = file_regs[i];
        if ((line[43:32] < A_CARRIER && c == 0) ||
            (line[43:32] >= carrier_address(c, 0) && line[43:32] < carrier_address(c, 0) + 12'h200)) begin
          if (reg_count >= REG_MAX) begin
            fail("too many register writes");
            finish_run();
          end
          index = reg_count;
          while (index > 0 && reg_lines[index - 1][63:44] > line[63:44]) begin
            reg_lines[index] = reg_lines[index - 1];
            index--;
          end
          reg_lines[index] = line;
          reg_count++;
        end
      end

      for (int i = 0; i < SLOT_MAX; i++) file_samples[i] = '0;
      $readmemh({folder, $sformatf("c%0d_samples.hex", c)}, file_samples);
      for (int i = 0; i < SLOT_MAX; i++) samples[c][i] = file_samples[i];

      exp_count[c] = int'(meta[2 + c]);
      win_count[c] = 0;
      if (exp_count[c] > SYM_MAX) fail($sformatf("case %s: carrier %0d has too many symbols", names[c], c));
      if (exp_count[c] > 0) begin
        $readmemh({folder, $sformatf("c%0d_symbols.hex", c)}, file_words);
        ord = -1;
        for (int i = 0; i < exp_count[c]; i++) begin
          exp_sym[c][i] = file_words[i];
          if (file_words[i][31:29] == 3'b111) begin
            ord++;
            if (ord >= WIN_MAX) begin
              fail($sformatf("case %s: carrier %0d has more than %0d windows", names[c], c, WIN_MAX));
              finish_run();
            end
            win_first[c][ord] = i;
            win_size[c][ord]  = 0;
            win_k[c][ord]     = int'(file_words[i][15:0]);
          end else if (ord < 0) begin
            fail($sformatf("case %s: carrier %0d symbols before the first header", names[c], c));
          end else begin
            win_size[c][ord]++;
          end
          exp_ord[c][i] = ord;
        end
        win_count[c] = ord + 1;
      end
      if (win_count[c] != int'(meta[6 + c])) begin
        fail($sformatf("case %s: carrier %0d has %0d headers but %0d statistics windows", names[c], c,
                       win_count[c], meta[6 + c]));
      end

      if (win_count[c] > 0) begin
        $readmemh({folder, $sformatf("c%0d_cov.hex", c)}, file_words);
        for (int i = 0; i < win_count[c] * COV_LINES; i++) exp_cov[c][i] = file_words[i];
        $readmemh({folder, $sformatf("c%0d_taps.hex", c)}, file_words);
        for (int i = 0; i < win_count[c] * TAP_LINES; i++) exp_taps[c][i] = file_words[i];
      end
    end

    // first sync at or after each carrier's enable
    for (int c = 0; c < CARRIERS; c++) begin
      enable_slot[c] = -1;
      sync_slot[c]   = -1;
      for (int i = 0; i < reg_count; i++) begin
        if (reg_lines[i][43:32] == carrier_address(c, R_CTRL) && reg_lines[i][0] && enable_slot[c] < 0) begin
          enable_slot[c] = int'(reg_lines[i][63:44]);
        end
      end
      if (enable_slot[c] >= 0) begin
        for (int s = enable_slot[c]; s < slots && sync_slot[c] < 0; s++) begin
          if (samples[c][s][32]) sync_slot[c] = s;
        end
      end
    end

    $display("case %s: %0d slots, %0d writes, windows %0d %0d %0d %0d, sync slots %0d %0d %0d %0d", case_name,
             slots, reg_count, win_count[0], win_count[1], win_count[2], win_count[3],
             sync_slot[0], sync_slot[1], sync_slot[2], sync_slot[3]);
  endtask

  task automatic load_case(input string name);
    string names [CARRIERS];
    foreach (names[c]) names[c] = name;
    load_mix(names);
  endtask

  // ---------------------------------------------------------------------------
  // Sample streams
  // ---------------------------------------------------------------------------

  longint slot_cycle [SLOT_MAX];
  int     slot_now;
  int     reg_next;
  logic   stream_stop;

  // cycles from the slot before, for slots that come later than nominal
  int     chip_gap [int];

  initial begin
    slot_now    = -1;
    stream_stop = 1'b0;
  end

  task automatic apply_writes(input int slot);
    logic any;
    any = 1'b0;
    while (reg_next < reg_count && int'(reg_lines[reg_next][63:44]) <= slot) begin
      axi_write(reg_lines[reg_next][43:32], reg_lines[reg_next][31:0]);
      reg_next++;
      any = 1'b1;
    end
    if (any) core_cycles(WRITE_SETTLE);
  endtask

  // Slots are presented every 96 cycles, or later where chip_gap says so. A
  // register write due before a slot pauses all four streams, which the
  // sample port allows.
  task automatic play(input int first, input int last);
    longint next_cycle;
    next_cycle = cycle;
    for (int s = first; s <= last && s < slots && !stream_stop; s++) begin
      apply_writes(s);
      while (cycle < next_cycle) @(negedge clk);
      @(negedge clk);
      for (int c = 0; c < CARRIERS; c++) begin
        smp_data[c]  = samples[c][s][31:0];
        smp_sync[c]  = samples[c][s][32];
        smp_valid[c] = 1'b1;
      end
      slot_cycle[s] = cycle;
      slot_now = s;
      @(negedge clk);
      for (int c = 0; c < CARRIERS; c++) begin
        smp_valid[c] = 1'b0;
        smp_sync[c]  = 1'b0;
        smp_data[c]  = 32'($urandom);
      end
      next_cycle = slot_cycle[s] + (chip_gap.exists(s + 1) ? chip_gap[s + 1] : CHIP_CYCLES) - 1;
    end
  endtask

  task automatic program_case();
    reg_next = 0;
    apply_writes(0);
  endtask

  // ---------------------------------------------------------------------------
  // Symbol checking
  // ---------------------------------------------------------------------------

  logic   monitor_on;
  logic   ready_random [CARRIERS];
  logic   ready_hold   [CARRIERS];
  int     ready_percent;
  int     stream_ptr   [CARRIERS][STREAMS];
  int     cur_ord      [CARRIERS];
  int     remaining    [CARRIERS][WIN_MAX];
  logic   truncated    [CARRIERS][WIN_MAX];
  logic   header_seen  [CARRIERS][WIN_MAX];
  longint header_cycle [CARRIERS][WIN_MAX];
  realtime header_time [CARRIERS][WIN_MAX];
  longint done_cycle   [CARRIERS][WIN_MAX];
  int     received     [CARRIERS];
  int     overrun_flags [CARRIERS];
  int     stats_queue [$];
  event   stats_pending;
  logic   stats_on;

  initial begin
    monitor_on    = 1'b0;
    stats_on      = 1'b0;
    ready_percent = 100;
    for (int c = 0; c < CARRIERS; c++) begin
      ready_random[c] = 1'b0;
      ready_hold[c]   = 1'b0;
    end
  end

  function automatic int stream_key(input logic [31:0] word);
    if (word[31:29] == 3'b111) return HEADER_KEY;
    if (word[28:27] == 2'b11 || word[31:29] >= 3'(LAYOUT_USERS)) return -1;
    return int'(word[31:29]) * 3 + int'(word[28:27]);
  endfunction

  function automatic int next_of_key(input int c, input int key, input int from);
    for (int i = from; i < exp_count[c]; i++) begin
      if (stream_key(exp_sym[c][i]) == key) return i;
    end
    return exp_count[c];
  endfunction

  task automatic monitor_reset();
    stats_queue.delete();
    for (int c = 0; c < CARRIERS; c++) begin
      cur_ord[c]       = -1;
      received[c]      = 0;
      overrun_flags[c] = 0;
      for (int key = 0; key < STREAMS; key++) stream_ptr[c][key] = 0;
      for (int w = 0; w < WIN_MAX; w++) begin
        remaining[c][w]    = (w < win_count[c]) ? win_size[c][w] : 0;
        truncated[c][w]    = 1'b0;
        header_seen[c][w]  = 1'b0;
        header_cycle[c][w] = 0;
        header_time[c][w]  = 0.0;
        done_cycle[c][w]   = 0;
      end
    end
  endtask

  // A window overrun before it started has no header at all, so the header
  // is matched by its window number.
  task automatic take_header(input int c, input logic [31:0] word);
    int position;
    int ord;
    position = stream_ptr[c][HEADER_KEY];
    while (position < exp_count[c] &&
           !(stream_key(exp_sym[c][position]) == HEADER_KEY && exp_sym[c][position][15:0] == word[15:0])) begin
      position++;
    end
    if (position >= exp_count[c]) begin
      fail($sformatf("carrier %0d: unexpected header %08h", c, word));
      return;
    end
    if ((word & ~32'h0100_0000) !== (exp_sym[c][position] & ~32'h0100_0000)) begin
      fail($sformatf("carrier %0d: header %08h, expected %08h", c, word, exp_sym[c][position]));
    end
    ord = exp_ord[c][position];
    stream_ptr[c][HEADER_KEY] = position + 1;
    if (word[24]) overrun_flags[c]++;

    // earlier windows are complete unless this header reports an overrun
    for (int w = 0; w < ord; w++) begin
      if (remaining[c][w] > 0 || !header_seen[c][w]) begin
        if (word[24]) begin
          truncated[c][w] = 1'b1;
          $display("note: carrier %0d window %0d overrun, %0d of %0d symbols not sent, header %s", c,
                   win_k[c][w], remaining[c][w], win_size[c][w], header_seen[c][w] ? "sent" : "none");
          remaining[c][w] = 0;
        end else begin
          fail($sformatf("carrier %0d: window %0d has %0d symbols missing at the next header", c, win_k[c][w],
                         remaining[c][w]));
          remaining[c][w] = 0;
        end
        header_seen[c][w] = 1'b1;
      end
    end
    for (int key = 0; key < HEADER_KEY; key++) begin
      if (stream_ptr[c][key] < win_first[c][ord]) stream_ptr[c][key] = win_first[c][ord];
    end

    cur_ord[c]          = ord;
    header_seen[c][ord] = 1'b1;
    header_cycle[c][ord] = cycle;
    header_time[c][ord]  = $realtime;
    if (remaining[c][ord] == 0) done_cycle[c][ord] = cycle;
    if (stats_on) begin
      stats_queue.push_back(c * 256 + ord);
      -> stats_pending;
    end
  endtask

  task automatic take_symbol(input int c, input logic [31:0] word);
    int key;
    int position;
    int ord;
    received[c]++;
    key = stream_key(word);
    if (key < 0) begin
      fail($sformatf("carrier %0d: malformed word %08h", c, word));
      return;
    end
    if (key == HEADER_KEY) begin
      take_header(c, word);
      return;
    end
    position = next_of_key(c, key, stream_ptr[c][key]);
    if (position >= exp_count[c]) begin
      fail($sformatf("carrier %0d: unexpected word %08h (user %0d channel %0d)", c, word, word[31:29], word[28:27]));
      return;
    end
    ord = exp_ord[c][position];
    if (ord != cur_ord[c]) begin
      fail($sformatf("carrier %0d: word %08h of window %0d arrived after header of window %0d", c, word,
                     ord, cur_ord[c]));
    end
    if (word !== exp_sym[c][position]) begin
      fail($sformatf("carrier %0d window %0d user %0d channel %0d word %0d: %08h, expected %08h", c,
                     win_k[c][ord], word[31:29], word[28:27], position - win_first[c][ord], word,
                     exp_sym[c][position]));
    end
    stream_ptr[c][key] = position + 1;
    remaining[c][ord]--;
    if (remaining[c][ord] == 0) done_cycle[c][ord] = cycle;
  endtask

  // Ready is chosen first at the falling edge, and a word counts when valid
  // and ready are both high there, which is what the next rising edge takes.
  always @(negedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (ready_hold[c]) sym_ready[c] = 1'b0;
      else if (ready_random[c]) sym_ready[c] = ($urandom_range(99) < ready_percent);
      else sym_ready[c] = 1'b1;
      if (monitor_on && sym_valid[c] && sym_ready[c]) take_symbol(c, sym_data[c]);
    end
  end

  function automatic logic windows_complete(input int windows_needed);
    for (int c = 0; c < CARRIERS; c++) begin
      for (int w = 0; w < win_count[c] && w < windows_needed; w++) begin
        if (!header_seen[c][w] || remaining[c][w] > 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_windows(input int windows_needed, input longint limit);
    longint start;
    start = cycle;
    while (!windows_complete(windows_needed) && cycle - start < limit) core_cycles(64);
  endtask

  task automatic check_symbols_complete(input int windows_needed);
    for (int c = 0; c < CARRIERS; c++) begin
      for (int w = 0; w < win_count[c] && w < windows_needed; w++) begin
        if (!header_seen[c][w]) fail($sformatf("carrier %0d: header of window %0d never arrived", c, win_k[c][w]));
        else if (remaining[c][w] > 0) fail($sformatf("carrier %0d: window %0d lacks %0d symbols", c, win_k[c][w],
                                                      remaining[c][w]));
      end
    end
  endtask

  // longest time from a window's last chip to its last symbol
  function automatic longint window_cycles_max();
    longint longest;
    int close_slot;
    longest = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      for (int w = 0; w < win_count[c]; w++) begin
        close_slot = sync_slot[c] + WINDOW_CHIPS * win_k[c][w] + WINDOW_CHIPS - 1;
        if (header_seen[c][w] && !truncated[c][w] && close_slot < SLOT_MAX && sync_slot[c] >= 0) begin
          if (done_cycle[c][w] - slot_cycle[close_slot] > longest) longest = done_cycle[c][w] - slot_cycle[close_slot];
        end
      end
    end
    return longest;
  endfunction

  // ---------------------------------------------------------------------------
  // Statistics and taps through the debug window
  // ---------------------------------------------------------------------------

  int stats_checked;
  int stats_late;

  // A window's bank holds its statistics until window k+2 starts, so every
  // word is read before that window's first chip is presented.
  task automatic check_stats_window(input int c, input int ord);
    int k;
    int deadline;
    logic [31:0] data;
    logic [31:0] expected;
    string part_name;
    string kind_name;
    k = win_k[c][ord];
    deadline = sync_slot[c] + WINDOW_CHIPS * (k + 2);
    for (int part = 0; part < 2; part++) begin
      axi_write(A_STAT_SEL, 32'(c | ((k % 2) << 2) | (part << 3)));
      for (int word = 0; word < 136 + 16 * NUM_USERS; word++) begin
        if (slot_now >= deadline - 1) begin
          stats_late++;
          fail($sformatf("carrier %0d window %0d: statistics check fell behind the next bank write", c, k));
          return;
        end
        axi_read(A_STAT_WINDOW + 12'(4 * word), data);
        if (word < 136) expected = exp_cov[c][ord * COV_LINES + part * 136 + word];
        else expected = exp_taps[c][ord * TAP_LINES + part * 96 + word - 136];
        if (data !== expected) begin
          part_name = part ? "imaginary" : "real";
          kind_name = word < 136 ? "covariance" : "tap";
          fail($sformatf("carrier %0d window %0d %s %s word %0d: %08h, expected %08h", c, k, kind_name,
                         part_name, word, data, expected));
        end
      end
    end
    stats_checked++;
  endtask

  initial begin
    stats_checked = 0;
    stats_late    = 0;
    forever begin
      int job;
      while (stats_queue.size() == 0) @(stats_pending);
      job = stats_queue.pop_front();
      check_stats_window(job / 256, job % 256);
    end
  end

  // ---------------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------------

  task automatic power_up();
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    checks_on   = 1'b0;
    axi_idle();
    axi_awaddr = '0;
    axi_wdata  = '0;
    axi_wstrb  = '0;
    axi_araddr = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      smp_data[c]  = '0;
      smp_valid[c] = 1'b0;
      smp_sync[c]  = 1'b0;
      sym_ready[c] = 1'b1;
    end
    core_cycles(CORE_RESET_MIN + 4);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    core_cycles(2);
    checks_on = 1'b1;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    int violations;
    violations = axi_violations;
    for (int c = 0; c < CARRIERS; c++) violations += sym_violations[c];
    if (violations > 0) fail($sformatf("%0d port protocol violations", violations));
    $display("run %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // play a case up to the end of window windows_needed-1 plus the chips that
  // its equalization reads, then wait for those windows' symbols
  task automatic run_mix_windows(input string names [CARRIERS], input logic with_stats, input int windows_needed);
    int last;
    int first_sync;
    load_mix(names);
    for (int c = 0; c < CARRIERS; c++) begin
      if (win_count[c] > windows_needed) win_count[c] = windows_needed;
    end
    monitor_reset();
    monitor_on = 1'b1;
    stats_on   = with_stats;
    program_case();
    first_sync = 0;
    for (int c = 0; c < CARRIERS; c++) if (sync_slot[c] > first_sync) first_sync = sync_slot[c];
    last = first_sync + WINDOW_CHIPS * windows_needed + MAX_DELAY_CHIPS;
    play(0, last);
    wait_windows(windows_needed, 120_000);
    while (stats_queue.size() > 0 || axi_busy) core_cycles(64);
    check_symbols_complete(windows_needed);
  endtask

  task automatic run_case_windows(input string name, input logic with_stats, input int windows_needed);
    string names [CARRIERS];
    foreach (names[c]) names[c] = name;
    run_mix_windows(names, with_stats, windows_needed);
  endtask

  task automatic check_status_after_case();
    logic [31:0] data;
    int started;
    for (int c = 0; c < CARRIERS; c++) begin
      started = 0;
      if (sync_slot[c] >= 0 && slot_now >= sync_slot[c]) started = (slot_now - sync_slot[c]) / WINDOW_CHIPS + 1;
      axi_read(carrier_address(c, R_STATUS), data);
      if (data[0] !== (started > 0)) fail($sformatf("carrier %0d: STATUS.running %0d", c, data[0]));
      if (int'(data[31:16]) != started) begin
        fail($sformatf("carrier %0d: STATUS windows started %0d, expected %0d", c, data[31:16], started));
      end
      if (data[1] !== (overrun_flags[c] > 0)) fail($sformatf("carrier %0d: STATUS.overrun %0d", c, data[1]));
    end
  endtask

  // with sym_ready high no header may carry the overrun flag
  task automatic check_no_overrun();
    for (int c = 0; c < CARRIERS; c++) begin
      if (overrun_flags[c] != 0) fail($sformatf("carrier %0d: %0d overrun flags with sym_ready high", c,
                                                overrun_flags[c]));
    end
  endtask

  task automatic check_solver_after_case();
    logic [31:0] data;
    int windows;
    windows = 0;
    for (int c = 0; c < CARRIERS; c++) windows += win_count[c];
    axi_expect(A_SOLVE_COUNT, 32'(windows), "SOLVE_COUNT");
    axi_read(A_SOLVE_STATUS, data);
    if (expect_status_known) begin
      if (data[3:0] !== expect_solve_status) begin
        fail($sformatf("SOLVE_STATUS %01h, expected %01h", data[3:0], expect_solve_status));
      end
    end else begin
      $display("note: case %s gives no expected SOLVE_STATUS, read %01h", case_name, data[3:0]);
    end
  endtask

  task automatic check_stats_all_checked();
    int windows;
    windows = 0;
    for (int c = 0; c < CARRIERS; c++) windows += win_count[c];
    if (stats_checked != windows) fail($sformatf("statistics checked for %0d of %0d windows", stats_checked, windows));
  endtask

  // ===========================================================================
  // workload: four carriers at full load, three windows
  // ===========================================================================

  // +case=NAME runs another case of the same shape, such as a six-user
  // workload on a build with NUM_USERS = 6
  task automatic run_workload();
    logic [31:0] data;
    realtime busy_start;
    realtime busy_end;
    string   name;
    watchdog_cycles = 500_000;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    run_case_windows(name, 1'b1, 3);
    check_stats_all_checked();
    check_status_after_case();
    check_no_overrun();
    check_solver_after_case();

    axi_read(A_SOLVE_MAX, data);
    $display("FIGURE solve_cycles %0d", data);
    $display("FIGURE window_cycles %0d", window_cycles_max());

    // solver, FIR lanes and accumulation all run between the first and the
    // last carrier's header of the second window
    busy_start = header_time[0][1];
    busy_end   = header_time[0][1];
    for (int c = 1; c < CARRIERS; c++) begin
      if (header_time[c][1] < busy_start) busy_start = header_time[c][1];
      if (header_time[c][1] > busy_end) busy_end = header_time[c][1];
    end
    if (busy_end <= busy_start) fail("no busy interval found");
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
  endtask

  // ===========================================================================
  // mask_rewrite: staged masks and commit in mid-window
  // ===========================================================================

  localparam int SOLVE_LIMIT = 16_384;

  // Carrier 3's register is read over and over while the solver reads that
  // carrier's statistics over the same link.
  task automatic poll_during_solves();
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] address;
    longint      start;
    int          reads;
    wait (slot_now >= 0 && sync_slot[3] >= 0 && slot_now >= sync_slot[3] + WINDOW_CHIPS);
    address = carrier_address(3, R_LC_INIT_LO);
    expected = 32'h0;
    for (int i = 0; i < reg_count; i++) if (reg_lines[i][43:32] == address) expected = reg_lines[i][31:0];
    start = cycle;
    reads = 0;
    while (int'(cycle - start) < SOLVE_LIMIT) begin
      axi_read(address, data);
      if (data !== expected) fail($sformatf("LC_INIT_LO of carrier 3 during solves: %08h, expected %08h", data,
                                            expected));
      reads++;
      core_cycles(8);
    end
    $display("note: %0d reads of carrier 3 during the solves of window 0", reads);
  endtask

  task automatic run_mask_rewrite();
    watchdog_cycles = 350_000;
    fork
      run_case_windows("mask_commit", 1'b1, 2);
      poll_during_solves();
    join
    check_stats_all_checked();
    check_status_after_case();
    check_no_overrun();
    check_solver_after_case();
    for (int c = 0; c < CARRIERS; c++) axi_expect(carrier_address(c, R_COMMIT), 32'h0, "COMMIT after windows");
  endtask

  // ===========================================================================
  // late_enable: carriers enabled part way through the short-PN period
  // ===========================================================================

  task automatic run_late_enable();
    logic [31:0] data;
    int last;
    watchdog_cycles = 320_000;
    load_case("enable_mid_period");
    last = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (win_count[c] > 1) win_count[c] = 1;
      if (sync_slot[c] + WINDOW_CHIPS + MAX_DELAY_CHIPS > last) last = sync_slot[c] + WINDOW_CHIPS + MAX_DELAY_CHIPS;
    end
    monitor_reset();
    monitor_on = 1'b1;
    program_case();

    // enabled but waiting for its sync: not running, no window started
    play(0, 500);
    for (int c = 0; c < CARRIERS; c++) begin
      axi_read(carrier_address(c, R_STATUS), data);
      if (enable_slot[c] >= 0 && enable_slot[c] <= 500 && (sync_slot[c] < 0 || sync_slot[c] > 500)) begin
        if (data[0] !== 1'b0 || data[31:16] !== 16'd0) begin
          fail($sformatf("carrier %0d enabled before its sync: STATUS %08h", c, data));
        end
      end
    end

    play(501, last);
    wait_windows(1, 120_000);
    check_symbols_complete(1);
    check_status_after_case();
    check_no_overrun();
    check_solver_after_case();
  endtask

  // ===========================================================================
  // solver_range: silent antenna, single tone, full-scale input
  // ===========================================================================

  task automatic run_solver_range();
    watchdog_cycles = 250_000;
    run_case_windows("single_tone", 1'b1, 1);
    check_stats_all_checked();
    check_no_overrun();
    check_solver_after_case();
  endtask

  // ===========================================================================
  // solver_scale: silent antennas, full-scale input, AXI resets
  // ===========================================================================

  // Both cases use the same DIAG_LOAD and PIVOT_FLOOR, so their carriers can
  // share one run.
  task automatic run_solver_scale();
    string names [CARRIERS];
    watchdog_cycles = 250_000;
    names = '{"silent_antenna", "full_scale", "silent_antenna", "full_scale"};
    ready_percent = 70;
    for (int c = 0; c < CARRIERS; c++) ready_random[c] = 1'b1;
    fork
      run_mix_windows(names, 1'b1, 1);
      axi_reset_sweep();
    join
    check_stats_all_checked();
    check_programmed_registers();
    check_solver_after_case();
  endtask

  // ===========================================================================
  // backpressure: sym_ready low for more than a window
  // ===========================================================================

  // Ready is held until the taps of window 1 are surely done, which the
  // solve limit of 16,384 cycles bounds, so window 1's header waits for space.
  localparam int HOLD_AFTER_START = 20_000;

  task automatic run_backpressure();
    logic [31:0] data;
    longint held_from;
    int last;
    watchdog_cycles = 380_000;
    load_case("workload");
    for (int c = 0; c < CARRIERS; c++) if (win_count[c] > 2) win_count[c] = 2;
    last = sync_slot[0] + 2 * WINDOW_CHIPS + MAX_DELAY_CHIPS;
    monitor_reset();
    monitor_on = 1'b1;
    program_case();
    fork
      play(0, last);
      begin
        wait (header_seen[1][0]);
        core_cycles(2000);
        ready_hold[0] = 1'b1;
        ready_hold[1] = 1'b1;
        ready_hold[3] = 1'b1;
        held_from = cycle;
        wait (slot_now >= sync_slot[0] + 2 * WINDOW_CHIPS);
        core_cycles(HOLD_AFTER_START);
        ready_hold[0] = 1'b0;
        ready_hold[1] = 1'b0;
        ready_hold[3] = 1'b0;
        $display("note: sym0, sym1 and sym3 ready held low for %0d cycles", cycle - held_from);
      end
    join
    wait_windows(2, 120_000);
    check_symbols_complete(2);

    // carriers 0, 1 and 3 lose part of window 0, and window 1 says so
    for (int c = 0; c < CARRIERS; c++) begin
      if (c != 2) begin
        if (!truncated[c][0] || overrun_flags[c] != 1) begin
          fail($sformatf("carrier %0d: expected window 0 cut off and one overrun flag, saw %0d flags", c,
                         overrun_flags[c]));
        end
      end else if (overrun_flags[c] != 0) begin
        fail($sformatf("carrier %0d: overrun flag without backpressure", c));
      end
    end
    check_status_after_case();

    // sticky status clears on a write of one
    for (int c = 0; c < CARRIERS; c++) begin
      axi_write(carrier_address(c, R_STATUS), 32'h2);
      axi_read(carrier_address(c, R_STATUS), data);
      if (data[1] !== 1'b0) fail($sformatf("carrier %0d: STATUS.overrun still set after W1C", c));
    end
  endtask

  // ===========================================================================
  // chip_gap: taps back before a late first chip, then ENABLE falls
  // ===========================================================================

  // Gaps before the first chip of windows 1 and 2, from the chip before. One
  // solve takes about 2,900 cycles after the event at chip 1023 + 365, so the
  // short gap brings back only the first carrier's taps in time and the long
  // gap all four carriers'.
  localparam int SHORT_GAP     = 4_169;
  localparam int LONG_GAP      = 37_000;
  localparam int GAP_READ_LEAD = 200;

  // ENABLE falls after chip 3072 + 86, well past the 3072 + 35 that window 2
  // reads. The first two carriers solved are then in their first pass of
  // window 2, and the taps of the other two come back while ENABLE is low.
  // Window 3 must stay silent for QUIET_CYCLES after the last window 2 ends.
  localparam int CHIPS_BEFORE_FALL = 86;
  localparam int QUIET_CYCLES      = 4_000;

  // SOLVE_COUNT is read just ahead of a late slot to show the taps came first
  task automatic check_solved_before(input int slot, input int solves);
    logic [31:0] data;
    wait (slot_now >= slot - 1);
    while (cycle < slot_cycle[slot - 1] + chip_gap[slot] - GAP_READ_LEAD) @(negedge clk);
    axi_read(A_SOLVE_COUNT, data);
    if (slot_now >= slot || int'(data) < solves) begin
      fail($sformatf("SOLVE_COUNT %0d before slot %0d, expected at least %0d solves before it", data, slot, solves));
    end
    $display("note: SOLVE_COUNT %0d at cycle %0d, slot %0d due at cycle %0d", data, cycle, slot,
             slot_cycle[slot - 1] + chip_gap[slot]);
  endtask

  task automatic run_chip_gap();
    logic [31:0] data;
    logic [31:0] ctrl [CARRIERS];
    string       name;
    int          window_start [4];
    int          equalizing;
    int          waiting;
    int          words;
    watchdog_cycles = 500_000;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    load_case(name);

    // four windows on one sync, with chips past the fall
    for (int w = 0; w < 4; w++) window_start[w] = sync_slot[0] + WINDOW_CHIPS * w;
    for (int c = 0; c < CARRIERS; c++) begin
      if (win_count[c] < 4 || sync_slot[c] != sync_slot[0]) begin
        fail($sformatf("case %s: carrier %0d needs four windows and the sync of carrier 0", name, c));
        finish_run();
      end
      win_count[c] = 3;
    end
    if (window_start[3] + CHIPS_BEFORE_FALL >= slots) begin
      fail($sformatf("case %s: %0d slots, too few for the ENABLE fall", name, slots));
      finish_run();
    end

    // late first chips of windows 1 and 2
    chip_gap[window_start[1]] = SHORT_GAP;
    chip_gap[window_start[2]] = LONG_GAP;

    // CTRL as programmed, with ENABLE cleared
    for (int c = 0; c < CARRIERS; c++) begin
      ctrl[c] = CTRL_RESET;
      for (int i = 0; i < reg_count; i++) begin
        if (reg_lines[i][43:32] == carrier_address(c, R_CTRL)) ctrl[c] = reg_lines[i][31:0];
      end
      ctrl[c][0] = 1'b0;
    end

    monitor_reset();
    monitor_on = 1'b1;
    program_case();
    fork
      play(0, window_start[3] + CHIPS_BEFORE_FALL);
      begin
        check_solved_before(window_start[1], 1);
        check_solved_before(window_start[2], 2 * CARRIERS);

        // Windows 0 and 1 complete, no overrun. The wait ends 32 chips before
        // window 3, so that the STATUS reads still see three windows started.
        while (!windows_complete(2) && slot_now < window_start[3] - 32) core_cycles(64);
        check_symbols_complete(2);
        check_status_after_case();
      end
    join

    // chips stop, then ENABLE falls
    equalizing = 0;
    for (int c = 0; c < CARRIERS; c++) if (header_seen[c][2] && remaining[c][2] > 0) equalizing++;
    for (int c = 0; c < CARRIERS; c++) axi_write(carrier_address(c, R_CTRL), ctrl[c]);
    core_cycles(WRITE_SETTLE);
    waiting = 0;
    for (int c = 0; c < CARRIERS; c++) if (!header_seen[c][2]) waiting++;
    axi_read(A_SOLVE_COUNT, data);
    $display("note: ENABLE low at cycle %0d, %0d carriers equalizing, %0d waiting for taps, SOLVE_COUNT %0d", cycle,
             equalizing, waiting, data);
    if (equalizing == 0 || waiting == 0 || int'(data) + waiting != 3 * CARRIERS) begin
      fail("ENABLE did not fall with one carrier equalizing window 2 and another waiting for its taps");
    end

    // window 2 completes, window 3 is discarded without a header
    wait_windows(3, 80_000);
    core_cycles(QUIET_CYCLES);
    check_symbols_complete(3);
    check_no_overrun();
    for (int c = 0; c < CARRIERS; c++) begin
      words = 0;
      for (int w = 0; w < 3; w++) words += win_size[c][w] + 1;
      if (header_seen[c][3] || received[c] != words) begin
        fail($sformatf("carrier %0d: %0d words in all, expected the %0d of windows 0 to 2 alone", c, received[c],
                       words));
      end
      axi_read(carrier_address(c, R_STATUS), data);
      if (data[1:0] !== 2'b00 || data[31:16] !== 16'd4) begin
        fail($sformatf("carrier %0d: STATUS %08h after ENABLE fell, expected 4 windows and bits [1:0] clear", c,
                       data));
      end
    end
    check_solver_after_case();
  endtask

  // ===========================================================================
  // mbist: all 18 memories
  // ===========================================================================

  localparam int MBIST_EARLY_CYCLES = 4_000;
  localparam int MBIST_LATE_CYCLES  = 1_600;
  localparam int MBIST_AHEAD_CYCLES = 2_000;
  localparam int MBIST_CHIP_CYCLES  = 20_000;

  // March C- ends with M4 writing zeros and M5 reading them back, so both
  // banks and parts of every statistics memory hold 0 after a run. The words
  // walk each address bit of the defined range.
  task automatic check_stats_cleared();
    logic [31:0] data;
    int          words [10];
    string       part_name;
    words = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 135 + 16 * NUM_USERS};
    for (int c = 0; c < CARRIERS; c++) begin
      for (int select = 0; select < 4; select++) begin
        part_name = select / 2 ? "imaginary" : "real";
        axi_write(A_STAT_SEL, 32'(c | (select << 2)));
        foreach (words[i]) begin
          axi_read(A_STAT_WINDOW + 12'(4 * words[i]), data);
          if (data !== 32'h0) begin
            fail($sformatf("carrier %0d bank %0d %s word %0d after memory BIST: %08h, expected 0", c, select % 2,
                           part_name, words[i], data));
          end
        end
      end
    end
  endtask

  task automatic run_mbist();
    logic [31:0] data;
    longint start;
    watchdog_cycles = 300_000;
    axi_expect(A_MBIST_STATUS, 32'h0, "MBIST_STATUS before start");
    axi_write(A_MBIST_CTRL, 32'h1);
    start = cycle;
    do begin
      core_cycles(500);
      axi_read(A_MBIST_STATUS, data);
    end while (!data[0] && cycle - start < 250_000);
    $display("note: memory BIST done after %0d cycles, status %08h", cycle - start, data);
    if (!data[0]) fail("memory BIST never reported done");
    if (data[1]) fail($sformatf("memory BIST failed on memory %0d", data[8:4]));
    for (int c = 0; c < CARRIERS; c++) begin
      axi_read(carrier_address(c, R_MBIST_RESULT), data);
      if (data[1:0] !== 2'b01 || data[5:2] !== 4'd0) fail($sformatf("carrier %0d MBIST_RESULT %08h", c, data));
    end
    check_stats_cleared();

    // carrier engines started on their own, done 5,124 cycles after the start
    for (int c = 0; c < CARRIERS; c++) axi_write(carrier_address(c, R_MBIST_START), 32'h1);
    core_cycles(MBIST_EARLY_CYCLES);
    for (int c = 0; c < CARRIERS; c++) begin
      axi_read(carrier_address(c, R_MBIST_RESULT), data);
      if (data[0] !== 1'b0) fail($sformatf("carrier %0d MBIST_RESULT %08h, done too early", c, data));
    end
    core_cycles(MBIST_LATE_CYCLES);
    for (int c = 0; c < CARRIERS; c++) begin
      axi_read(carrier_address(c, R_MBIST_RESULT), data);
      if (data[1:0] !== 2'b01 || data[5:2] !== 4'd0) begin
        fail($sformatf("carrier %0d MBIST_RESULT %08h after its own start", c, data));
      end
    end

    // Carrier 0 runs ahead and ignores the chip start. It is restarted once
    // its first run is done, so its result reads not done when the
    // controller collects it and counts as a fail of memory 0. Carrier 0 is
    // used because the mutant check's simulation of the RTL as Yosys reads
    // it loses the controller's fail bits of carriers 1 to 3.
    axi_write(carrier_address(0, R_MBIST_START), 32'h1);
    core_cycles(MBIST_AHEAD_CYCLES);
    axi_write(A_MBIST_CTRL, 32'h1);
    start = cycle;
    do begin
      core_cycles(200);
      axi_read(carrier_address(0, R_MBIST_RESULT), data);
    end while (!data[0] && int'(cycle - start) < MBIST_EARLY_CYCLES);
    if (!data[0]) fail("carrier 0 engine not done before the chip's carriers");
    axi_write(carrier_address(0, R_MBIST_START), 32'h1);
    axi_read(A_MBIST_STATUS, data);
    if (data[0]) fail("memory BIST done before carriers 1 to 3");
    do begin
      core_cycles(500);
      axi_read(A_MBIST_STATUS, data);
    end while (!data[0] && int'(cycle - start) < MBIST_CHIP_CYCLES);
    if (data[1:0] !== 2'b11 || data[8:4] !== 5'd0) begin
      fail($sformatf("MBIST_STATUS %08h with carrier 0 not done, expected fail of memory 0", data));
    end
  endtask

  // ===========================================================================
  // mbist_fault: memory BIST with stuck-at cells
  // ===========================================================================

  // A memory whose read returns another value than expected sets its bit in
  // MBIST_RESULT, and MBIST_STATUS names the lowest failing index
  // (Otemanu-EQ Specification, partition, MBIST engine; top level, memory
  // BIST). +sram_stuck names the memories whose model holds one cell at 1
  // (tb/sram_models.sv).
  task automatic run_mbist_fault();
    logic [31:0] data;
    logic [17:0] stuck;
    logic [3:0]  expected;
    int          lowest;
    longint      start;
    if (!$value$plusargs("sram_stuck=%h", stuck) || stuck == '0) begin
      fail("mbist_fault needs +sram_stuck with at least one memory");
      stuck = '0;
    end
    lowest = -1;
    for (int i = 17; i >= 0; i--) if (stuck[i]) lowest = i;
    watchdog_cycles = 100_000;

    // every carrier's engine started through MBIST_START
    for (int c = 0; c < CARRIERS; c++) axi_write(carrier_address(c, R_MBIST_START), 32'h1);
    core_cycles(MBIST_EARLY_CYCLES + MBIST_LATE_CYCLES);
    for (int c = 0; c < CARRIERS; c++) begin
      expected = stuck[4 * c +: 4];
      axi_read(carrier_address(c, R_MBIST_RESULT), data);
      if (data[0] !== 1'b1 || data[1] !== (expected != 4'd0) || data[5:2] !== expected) begin
        fail($sformatf("carrier %0d MBIST_RESULT %08h with stuck cells in memories %04b, expected %08h", c, data,
                       expected, {26'd0, expected, expected != 4'd0, 1'b1}));
      end
    end

    // the chip's test through MBIST_CTRL
    axi_write(A_MBIST_CTRL, 32'h1);
    start = cycle;
    do begin
      core_cycles(500);
      axi_read(A_MBIST_STATUS, data);
    end while (!data[0] && int'(cycle - start) < MBIST_CHIP_CYCLES);
    $display("note: memory BIST with stuck cells %05h done after %0d cycles, status %08h", stuck, cycle - start, data);
    if (data[1:0] !== 2'b11 || int'(data[8:4]) != lowest) begin
      fail($sformatf("MBIST_STATUS %08h with stuck cells in memories %05h, expected a fail of memory %0d", data,
                     stuck, lowest));
    end
  endtask

  // ===========================================================================
  // registers: reset values, access types, unmapped addresses
  // ===========================================================================

  function automatic logic [31:0] pattern(input logic [11:0] address, input int round);
    logic [31:0] value;
    value = {address, 8'h5A, address} ^ (round == 1 ? 32'h3C96_A5C3 : 32'hA5C3_3C96);
    if (round == 2) value = ~value;
    // keep every carrier disabled
    if (address >= A_CARRIER && address < A_STAT_WINDOW && (int'(address) - int'(A_CARRIER)) % 'h200 == 0) value[0] = 1'b0;
    return value;
  endfunction

  // writes that start something are left to their own runs
  function automatic logic skip_write(input logic [11:0] address);
    int offset;
    if (address == A_MBIST_CTRL) return 1'b1;
    if (address >= A_CARRIER && address < A_STAT_WINDOW) begin
      offset = (int'(address) - int'(A_CARRIER)) % 'h200 / 4;
      return offset == R_MBIST_START || offset == R_TAPS_DONE || offset == R_COMMIT;
    end
    return 1'b0;
  endfunction

  logic [11:0] reg_list [$];

  task automatic build_reg_list();
    reg_list.delete();
    for (int a = 0; a < 'h200; a += 4) reg_list.push_back(12'(a));
    for (int a = 'h200; a < 'h400; a += 'h40) reg_list.push_back(12'(a));
    for (int c = 0; c < CARRIERS; c++) begin
      for (int offset = 0; offset < 'h80; offset++) begin
        if (c == 0 || offset < R_USER_BASE + 8 * LAYOUT_USERS || offset == R_MBIST_RESULT || offset % 16 == 9) begin
          reg_list.push_back(carrier_address(c, offset));
        end
      end
    end
  endtask

  task automatic check_reg_values(input int round);
    logic [31:0] data;
    logic [31:0] expected;
    reg_info_t info;
    foreach (reg_list[i]) begin
      info = reg_info(reg_list[i]);
      expected = info.reset;
      if (round > 0 && info.access == REG_RW) expected = pattern(reg_list[i], round - 1) & info.mask;
      axi_read(reg_list[i], data);
      if (data !== expected) begin
        fail($sformatf("register %03h (%s): read %08h, expected %08h", reg_list[i], info.access.name(), data,
                       expected));
      end
    end
  endtask

  // the second round skews AW and W by up to three AXI cycles either way
  task automatic write_reg_patterns(input int round);
    foreach (reg_list[i]) begin
      if (round == 1) axi_write_lead = i % 7 - 3;
      if (!skip_write(reg_list[i])) axi_write(reg_list[i], pattern(reg_list[i], round));
    end
    axi_write_lead = 0;
  endtask

  task automatic check_read_write(input int write_delay, input int rready_delay, input logic write_first_expected,
                                  input logic [31:0] value, input string what);
    logic [31:0] data;
    logic        write_first;
    logic [31:0] mask;
    mask = reg_info(A_DIAG_LOAD).mask;
    axi_read_write(A_ID, A_DIAG_LOAD, value, write_delay, rready_delay, data, write_first);
    if (data !== ID_VALUE) fail($sformatf("%s: ID read beside a write = %08h", what, data));
    if (write_delay == 0 && write_first !== write_first_expected) begin
      fail($sformatf("%s: %s accepted first", what, write_first ? "the write" : "the read"));
    end
    axi_expect(A_DIAG_LOAD, value & mask, what);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] original;
    reg_info_t   info;
    logic [3:0]  partial_strobes [CARRIERS];
    partial_strobes = '{4'b0000, 4'b1110, 4'b1011, 4'b0111};
    watchdog_cycles = 400_000;
    build_reg_list();

    // Read and write together. The write goes first after reset, then the
    // kind other than the last accepted one.
    check_read_write(0, 0, 1'b1, 32'h0000_0155, "read and write after reset");
    axi_write(A_DIAG_LOAD, 32'h0);
    check_read_write(0, 0, 1'b0, 32'h0000_0133, "read and write after a write");
    check_read_write(0, 0, 1'b1, 32'h0000_00CC, "read and write after a read");

    // write raised while the read is in flight and its response is held
    check_read_write(1, 0, 1'b0, 32'h0000_0111, "write during a read");
    check_read_write(2, 4, 1'b0, 32'h0000_0222, "write during a held read response");
    axi_write(A_DIAG_LOAD, 32'h0);
    axi_expect(A_ID, ID_VALUE, "ID");

    // reset values, then two patterns over every address
    check_reg_values(0);
    write_reg_patterns(0);
    check_reg_values(1);
    write_reg_patterns(1);
    check_reg_values(2);

    // complement of the first pattern, so every read-write bit holds a one
    foreach (reg_list[i]) begin
      info = reg_info(reg_list[i]);
      if (info.access == REG_RW && !skip_write(reg_list[i])) begin
        axi_write(reg_list[i], pattern(reg_list[i], 2));
        axi_expect(reg_list[i], pattern(reg_list[i], 2) & info.mask, "complement pattern");
      end
    end

    // Top registers take the bytes whose strobes are set. A carrier write
    // without all four strobes ends with SLVERR and changes nothing.
    axi_write(A_DIAG_LOAD, 32'h0011_2233);
    axi_write_strobed(A_DIAG_LOAD, 32'hAABB_CCDD, 4'b0101, OKAY);
    axi_expect(A_DIAG_LOAD, 32'h00BB_22DD, "DIAG_LOAD after strobes 0101");
    axi_write_strobed(A_DIAG_LOAD, 32'h4455_6677, 4'b1010, OKAY);
    axi_expect(A_DIAG_LOAD, 32'h00BB_66DD, "DIAG_LOAD after strobes 1010");
    axi_write_strobed(A_PIVOT_FLOOR, 32'h0000_0000, 4'b0000, OKAY);
    axi_expect(A_PIVOT_FLOOR, pattern(A_PIVOT_FLOOR, 2) & reg_info(A_PIVOT_FLOOR).mask,
               "PIVOT_FLOOR after no strobes");
    axi_write(A_DIAG_LOAD, 32'h0);
    for (int c = 0; c < CARRIERS; c++) begin
      axi_write_strobed(carrier_address(c, R_LC_INIT_LO), 32'h0, partial_strobes[c], SLVERR);
      axi_expect(carrier_address(c, R_LC_INIT_LO), pattern(carrier_address(c, R_LC_INIT_LO), 2),
                 "LC_INIT_LO after a partial write");
    end

    // commit bits stay pending while the carrier is disabled
    axi_write(carrier_address(2, R_COMMIT), 32'hFFFF_FFFF);
    axi_expect(carrier_address(2, R_COMMIT), 32'((1 << NUM_USERS) - 1), "COMMIT pending");
    axi_expect(carrier_address(1, R_COMMIT), 32'h0, "COMMIT of another carrier");

    // the statistics window ignores writes
    axi_write(A_STAT_SEL, 32'h5);
    axi_read(A_STAT_WINDOW + 12'h010, original);
    axi_write(A_STAT_WINDOW + 12'h010, ~original);
    axi_expect(A_STAT_WINDOW + 12'h010, original, "statistics word after a write");

    // top registers with side effects
    axi_write(A_SOLVE_MAX, 32'hFFFF_FFFF);
    axi_expect(A_SOLVE_MAX, 32'h0, "SOLVE_CYCLES_MAX after a write");
    axi_write(A_SOLVE_STATUS, 32'hFFFF_FFFF);
    axi_expect(A_SOLVE_STATUS, 32'h0, "SOLVE_STATUS after W1C");
    axi_read(A_ID, data);
    if (data[2:0] != 3'(NUM_USERS)) fail("ID does not carry NUM_USERS");
  endtask

  // ===========================================================================
  // Reset runs
  // ===========================================================================

  task automatic check_reset_values(input string when);
    axi_expect(A_DIAG_LOAD, 32'h0, {"DIAG_LOAD ", when});
    axi_expect(A_SOLVE_COUNT, 32'h0, {"SOLVE_COUNT ", when});
    for (int c = 0; c < CARRIERS; c++) begin
      axi_expect(carrier_address(c, R_CTRL), CTRL_RESET, {"CTRL ", when});
      axi_expect(carrier_address(c, R_STATUS), 32'h0, {"STATUS ", when});
      axi_expect(carrier_address(c, R_LC_INIT_LO), 32'h0, {"LC_INIT_LO ", when});
    end
  endtask

  // the link to every carrier passes a write and a read
  task automatic check_links(input logic [31:0] value);
    for (int c = 0; c < CARRIERS; c++) begin
      axi_write(carrier_address(c, R_USER_BASE + 8 * 2), value ^ 32'(c));
      axi_expect(carrier_address(c, R_USER_BASE + 8 * 2), value ^ 32'(c), "link check");
    end
  endtask

  // programmed values survive, except registers that windows change
  task automatic check_programmed_registers();
    reg_info_t info;
    logic [31:0] last [logic [11:0]];
    logic [31:0] data;
    for (int i = 0; i < reg_count; i++) last[reg_lines[i][43:32]] = reg_lines[i][31:0];
    foreach (last[address]) begin
      info = reg_info(address);
      if (info.access == REG_RW) begin
        axi_read(address, data);
        if (data !== (last[address] & info.mask)) begin
          fail($sformatf("register %03h: %08h, programmed %08h", address, data, last[address] & info.mask));
        end
      end
    end
  endtask

  task automatic wait_stat_read_taken();
    do @(negedge clk); while (!(axi_aclk === 1'b0 && axi_arvalid && axi_arready));
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    watchdog_cycles = 300_000;

    // samples and accumulation running
    load_case("user_delays");
    monitor_reset();
    program_case();
    fork
      play(0, slots - 1);
      begin
        wait (slot_now >= sync_slot[0] + 64);
        axi_write(A_STAT_SEL, 32'h1);

        // a statistics read is outstanding when the core reset arrives
        axi_lock();
        fork
          axi_read_raw(A_STAT_WINDOW + 12'h020, data, resp);
          begin
            wait_stat_read_taken();
            @(negedge clk);
            rst_n = 1'b0;
            core_cycles(CORE_RESET_MIN);
            rst_n = 1'b1;
          end
        join
        if (resp !== SLVERR) fail($sformatf("read outstanding at core reset: response %0d, expected SLVERR", resp));

        // first AXI cycle after the reset
        axi_read_raw(A_ID, data, resp);
        axi_busy = 1'b0;
        if (resp !== OKAY || data !== ID_VALUE) begin
          fail($sformatf("first access after core reset: response %0d data %08h", resp, data));
        end
        $display("note: first access after core reset took %0d cycles", axi_last_cycles);
        stream_stop = 1'b1;
      end
    join
    stream_stop = 1'b0;
    check_reset_values("after core reset");
    check_links(32'h0F0F_1234);

    // a fresh start gives the model's symbols again
    run_case_windows("user_delays", 1'b1, 1);
    check_stats_all_checked();
    check_solver_after_case();
  endtask

  task automatic axi_reset_during(input logic write, input logic [11:0] address, input logic [31:0] value,
                                  input int offset);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_lock();
    fork
      if (write) axi_write_raw(address, value, resp);
      else axi_read_raw(address, data, resp);
      begin
        core_cycles(offset);
        axi_aresetn = 1'b0;
        core_cycles(AXI_RESET_MIN);
        axi_aresetn = 1'b1;
      end
    join

    // first AXI cycle after the reset
    axi_read_raw(A_ID, data, resp);
    axi_busy = 1'b0;
    if (resp !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("first access after AXI reset at offset %0d: response %0d data %08h", offset, resp, data));
    end
  endtask

  // A write of DIAG_LOAD with its own value and a link read, each cut by
  // an AXI reset at every core-cycle offset, while window 0 streams in
  task automatic axi_reset_sweep();
    logic [31:0] diag;
    wait (slot_now >= 0 && slot_now >= sync_slot[0] + 200);
    axi_read(A_DIAG_LOAD, diag);
    for (int offset = 0; offset < 24; offset++) begin
      axi_reset_during(1'b1, A_DIAG_LOAD, diag, offset);
      core_cycles(200);
      axi_reset_during(1'b0, carrier_address(3, R_USER_BASE), 32'h0, offset);
      core_cycles(200);
    end
  endtask

  task automatic run_reset_axi();
    int last;
    watchdog_cycles = 300_000;
    load_case("user_delays");
    for (int c = 0; c < CARRIERS; c++) if (win_count[c] > 1) win_count[c] = 1;
    last = sync_slot[0] + WINDOW_CHIPS + MAX_DELAY_CHIPS;

    // random gaps in sym_ready fill the symbol FIFO now and then
    ready_percent = 70;
    for (int c = 0; c < CARRIERS; c++) ready_random[c] = 1'b1;
    monitor_reset();
    monitor_on = 1'b1;
    program_case();
    fork
      play(0, last);
      axi_reset_sweep();
    join
    wait_windows(1, 120_000);
    check_symbols_complete(1);
    check_programmed_registers();
    check_status_after_case();
    check_solver_after_case();
  endtask

  task automatic both_resets(input int length);
    @(negedge clk);
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    core_cycles(length);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    logic [1:0]  resp;
    int          start_slot;
    int          lengths [3];
    watchdog_cycles = 200_000;

    // from a random point of window 0
    load_case("user_delays");
    monitor_reset();
    program_case();
    start_slot = sync_slot[0] + $urandom_range(300, 20);
    fork
      play(0, slots - 1);
      begin
        wait (slot_now >= start_slot);
        core_cycles($urandom_range(CHIP_CYCLES - 1));
        $display("note: both resets at slot %0d, cycle %0d", slot_now, cycle);
        axi_lock();
        both_resets(CORE_RESET_MIN);
        axi_read_raw(A_ID, data, resp);
        axi_busy = 1'b0;
        if (resp !== OKAY || data !== ID_VALUE) begin
          fail($sformatf("first access after both resets: response %0d data %08h", resp, data));
        end
        stream_stop = 1'b1;
      end
    join
    stream_stop = 1'b0;
    check_reset_values("after both resets");

    // undisturbed lengths of a link write, a link read and a top read
    axi_write(carrier_address(1, R_LC_INIT_LO), 32'h1234_5678);
    lengths[0] = axi_last_cycles;
    axi_read(carrier_address(3, R_LC_INIT_LO), data);
    lengths[1] = axi_last_cycles;
    axi_read(A_DIAG_LOAD, data);
    lengths[2] = axi_last_cycles;
    $display("note: transfer lengths %0d %0d %0d core cycles", lengths[0], lengths[1], lengths[2]);

    // resets asserted in every core cycle of each transfer in turn
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= lengths[kind] + 2; offset++) begin
        axi_lock();
        fork
          case (kind)
            0: axi_write_raw(carrier_address(1, R_LC_INIT_LO), 32'h1234_5678, resp);
            1: axi_read_raw(carrier_address(3, R_LC_INIT_LO), data, resp);
            default: axi_read_raw(A_DIAG_LOAD, data, resp);
          endcase
          begin
            core_cycles(offset);
            both_resets(CORE_RESET_MIN);
          end
        join
        axi_read_raw(A_ID, data, resp);
        axi_busy = 1'b0;
        if (resp !== OKAY || data !== ID_VALUE) begin
          fail($sformatf("transfer %0d offset %0d: first access after both resets: response %0d data %08h",
                         kind, offset, resp, data));
        end
        axi_expect(carrier_address(1, R_LC_INIT_LO), 32'h0, "LC_INIT_LO after both resets");
        check_links(32'(offset));
      end
    end

    check_reset_values("after the offset sweep");
    check_links(32'h5A5A_0000);
    check_test_mode();
  endtask

  // In test mode axi_aclk is clk and the core reset acts straight from its
  // port. The pulse is shorter than the functional minimum on purpose.
  task automatic check_test_mode();
    axi_write(A_DIAG_LOAD, 32'h0000_0ABC);
    axi_write(carrier_address(2, R_LC_INIT_LO), 32'h0000_5555);
    core_cycles(WRITE_SETTLE);
    @(negedge clk);
    test_mode = 1'b1;
    repeat (8) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (axi_aclk !== 1'b1) fail("test mode: axi_aclk low while clk is high");
      @(negedge clk);
      #(period_ns / 4.0);
      if (axi_aclk !== 1'b0) fail("test mode: axi_aclk high while clk is low");
    end
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(2);
    rst_n = 1'b1;
    core_cycles(4);
    test_mode = 1'b0;
    core_cycles(CORE_RESET_MIN);
    axi_expect(A_ID, ID_VALUE, "ID after a reset in test mode");
    axi_expect(A_DIAG_LOAD, 32'h0, "DIAG_LOAD after a reset in test mode");
    axi_expect(carrier_address(2, R_LC_INIT_LO), 32'h0, "LC_INIT_LO after a reset in test mode");
    check_links(32'hC3C3_0000);
  endtask

  initial begin
    errors = 0;
    power_up();
    case (test_name)
      "workload":     run_workload();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_both":   run_reset_both();
      "registers":    run_registers();
      "backpressure": run_backpressure();
      "chip_gap":     run_chip_gap();
      "mask_rewrite": run_mask_rewrite();
      "late_enable":  run_late_enable();
      "solver_range": run_solver_range();
      "solver_scale": run_solver_scale();
      "mbist":        run_mbist();
      "mbist_fault":  run_mbist_fault();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
