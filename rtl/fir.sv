// -----------------------------------------------------------------------------
// fir.sv
// Two-lane FIR and equalization sequencer
// -----------------------------------------------------------------------------
module fir
  import eq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // window control
  input  logic                        enable_rise,
  input  logic                        window_start,
  input  logic [15:0]                 window_index,
  input  logic                        taps_done_valid,
  input  logic                        taps_done_bank,
  input  logic                        stats_done,
  input  logic                        stats_bank,

  // sample buffer read port
  output logic                        rd_valid,
  output logic                        rd_bank,
  output logic [8:0]                  rd_addr,
  input  logic                        rd_ready,
  input  logic                        rd_data_valid,
  input  logic [63:0]                 rd_data,
  input  logic [16:0]                 chips_stored,

  // statistics memory tap port
  output logic                        tap_valid,
  output logic [8:0]                  tap_addr,
  input  logic                        tap_ready,
  input  logic                        tap_rdata_valid,
  input  logic [31:0]                 tap_re,
  input  logic [31:0]                 tap_im,

  // replay generator
  output logic                        replay_load,
  output logic                        replay_bank,
  input  logic [NUM_USERS-1:0]        rep_user_en,
  input  logic [NUM_USERS-1:0][4:0]   rep_delay,
  input  logic [NUM_USERS-1:0][10:0]  rep_cover,

  // despreader
  output logic                        z_valid,
  output logic [3:0]                  z_chip,
  output logic [1:0][29:0]            z_re,
  output logic [1:0][29:0]            z_im,
  output logic [1:0]                  lane_on,
  output logic [1:0][2:0]             lane_user,
  output logic [1:0][10:0]            lane_cover,
  output logic                        window_begin,
  input  logic                        despread_busy,

  // symbol output
  input  logic [4:0]                  sym_credits,
  output logic [2:0]                  sym_reserve,
  output logic                        hdr_push,
  output logic [15:0]                 hdr_window,
  output logic                        overrun,
  output logic                        overrun_flag_set
);

  localparam int NUM_PASSES = (NUM_USERS + 1) / 2;

  // chips fetched per lane and pass: 8 for the history, one per later user-chip
  localparam logic [10:0] PASS_CHIPS = 11'd1031;

  // ---------------------------------------------------------------------------
  // Sequencer states
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    S_IDLE,
    S_HEADER,
    S_REPLAY,
    S_CONFIG,
    S_LOAD,
    S_RUN,
    S_DRAIN
  } state_t;

  state_t      state;
  logic        stop;
  logic        active_bank;
  logic [15:0] active_window;
  logic        active_history;
  logic [1:0]  pass;
  logic [1:0]  config_wait;
  logic        flag_deferred;

  // ---------------------------------------------------------------------------
  // Window bookkeeping
  // ---------------------------------------------------------------------------
  // Each bank holds at most one closed window, waiting for its taps (closed)
  // or for the sequencer (pending). A window whose statistics event has been
  // sent before the next window's first chip is complete (bank_complete); a
  // TAPS_DONE for it is kept (bank_early) and makes it pending when it closes.
  logic [1:0]       bank_closed;
  logic [1:0]       bank_pending;
  logic [1:0]       bank_complete;
  logic [1:0]       bank_early;
  logic [1:0][15:0] bank_window;
  logic [1:0]       bank_history;
  logic             seen_window;

  logic        new_bank;
  logic        start_window;
  logic        start_bank;
  logic        window_done;
  logic        last_pass;
  logic        overrun_active;
  logic        overrun_waiting;
  logic        history_lost;
  logic        taps_early;
  logic        close_early;

  assign new_bank = window_index[0];
  // A window in its last drain has issued every user-chip and is not overrun.
  assign last_pass = (32'(pass) + 1 >= NUM_PASSES);
  assign overrun_active = window_start && (state != S_IDLE) && (active_bank == new_bank) && !stop &&
                          !((state == S_DRAIN) && last_pass);
  assign overrun_waiting = window_start && (bank_closed[new_bank] || bank_pending[new_bank]);

  // TAPS_DONE for a complete window that has not closed yet
  assign taps_early  = taps_done_valid && bank_complete[taps_done_bank];
  // the window that closes now has its taps already
  assign close_early = bank_early[!new_bank] || (taps_early && (taps_done_bank == !new_bank));

  always_comb begin
    start_bank = bank_pending[0] ? 1'b0 : 1'b1;
    if (bank_pending[0] && bank_pending[1]) begin
      start_bank = (bank_window[1] - bank_window[0]) < 16'h8000 ? 1'b0 : 1'b1;
    end
  end

  assign start_window = (state == S_IDLE) && (bank_pending != 2'b00) && !enable_rise && !window_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_closed   <= '0;
      bank_pending  <= '0;
      bank_complete <= '0;
      bank_early    <= '0;
      bank_window   <= '0;
      bank_history  <= '0;
      seen_window   <= 1'b0;
    end else if (enable_rise) begin
      bank_closed   <= '0;
      bank_pending  <= '0;
      bank_complete <= '0;
      bank_early    <= '0;
      seen_window   <= 1'b0;
    end else begin
      // statistics event of a window that has not closed
      if (stats_done && seen_window && !bank_closed[stats_bank] && !bank_pending[stats_bank]) begin
        bank_complete[stats_bank] <= 1'b1;
      end

      // taps complete
      if (taps_done_valid && bank_closed[taps_done_bank]) begin
        bank_closed[taps_done_bank]  <= 1'b0;
        bank_pending[taps_done_bank] <= 1'b1;
      end
      if (taps_early) begin
        bank_early[taps_done_bank] <= 1'b1;
      end

      // sequencer takes a window
      if (start_window) begin
        bank_pending[start_bank] <= 1'b0;
      end

      // window k-1 closes, window k-2 loses its bank
      if (window_start) begin
        bank_closed[new_bank]    <= 1'b0;
        bank_pending[new_bank]   <= 1'b0;
        bank_complete[new_bank]  <= 1'b0;
        bank_early[new_bank]     <= 1'b0;
        bank_complete[!new_bank] <= 1'b0;
        bank_early[!new_bank]    <= 1'b0;
        bank_history[new_bank]   <= seen_window;
        seen_window              <= 1'b1;
        if (seen_window) begin
          bank_closed[!new_bank]  <= !close_early;
          bank_pending[!new_bank] <= close_early;
          bank_window[!new_bank]  <= window_index - 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane configuration
  // ---------------------------------------------------------------------------
  logic [1:0][2:0] pass_user;
  logic [1:0]      pass_enable;
  logic [1:0][4:0] pass_delay;
  logic [1:0][10:0] pass_cover;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      pass_user[l]   = 3'({pass, 1'b0}) + 3'(l);
      pass_enable[l] = 1'b0;
      pass_delay[l]  = '0;
      pass_cover[l]  = '0;
      for (int u = 0; u < NUM_USERS; u++) begin
        if (pass_user[l] == 3'(u)) begin
          pass_enable[l] = rep_user_en[u];
          pass_delay[l]  = rep_delay[u];
          pass_cover[l]  = rep_cover[u];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap loading
  // ---------------------------------------------------------------------------
  logic [5:0] tap_request_count;
  logic [5:0] tap_response_count;
  logic       tap_tag1;
  logic       tap_tag2;
  logic [2:0] tap_user;
  logic [7:0] tap_word;
  logic       taps_loaded;
  logic [1:0] tap_shift;

  assign tap_user = 3'({pass, 1'b0}) + 3'(tap_request_count[4]);
  assign tap_word = 8'(CORR_BASE) + {1'b0, tap_user, tap_request_count[3:0]};
  assign tap_valid = (state == S_LOAD) && !stop && !tap_request_count[5];
  assign tap_addr = {active_bank, tap_word};
  assign taps_loaded = tap_response_count[5];

  assign tap_shift[0] = tap_tag2 && !tap_response_count[4];
  assign tap_shift[1] = tap_tag2 && tap_response_count[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_request_count  <= '0;
      tap_response_count <= '0;
      tap_tag1           <= 1'b0;
      tap_tag2           <= 1'b0;
    end else begin
      tap_tag1 <= tap_valid && tap_ready;
      tap_tag2 <= tap_tag1;
      if (state == S_CONFIG) begin
        tap_request_count  <= '0;
        tap_response_count <= '0;
      end else begin
        if (tap_valid && tap_ready) begin
          tap_request_count <= tap_request_count + 6'd1;
        end
        if (tap_tag2) begin
          tap_response_count <= tap_response_count + 6'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample fetch
  // ---------------------------------------------------------------------------
  // fetch_rel is the chip index relative to chip 0 of the window, -3 to 1058.
  // Chips of window k-1 (negative index) are read only while window k+1 has
  // not yet overwritten them.
  logic [1:0][11:0] fetch_rel;
  logic [1:0][10:0] fetch_left;
  logic [1:0]       read_pending;
  logic [1:0]       next_valid;
  logic [1:0][31:0] next_chip;
  logic [1:0]       status_fresh;
  logic [1:0]       status_stored;
  logic [1:0]       status_lost;
  logic [1:0]       fetch_want;
  logic [1:0]       fetch_zero;
  logic [1:0]       fetch_read;
  logic [1:0]       fetch_grant;
  logic [1:0]       fetch_step;
  logic             read_lane;
  logic             fetching;
  logic [1:0][16:0] chip_distance;
  logic             rd_tag1_valid;
  logic             rd_tag1_lane;
  logic             rd_tag1_half;
  logic             rd_tag2_valid;
  logic             rd_tag2_lane;
  logic             rd_tag2_half;

  assign fetching = ((state == S_LOAD) || (state == S_RUN)) && !stop;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      chip_distance[l] = chips_stored - ({active_window[6:0], 10'd0} + {{5{fetch_rel[l][11]}}, fetch_rel[l]});
      fetch_want[l] = fetching && lane_on[l] && !next_valid[l] && !read_pending[l] && (fetch_left[l] != 11'd0);
      fetch_zero[l] = fetch_want[l] && fetch_rel[l][11] && !active_history;
      fetch_read[l] = fetch_want[l] && status_fresh[l] && status_stored[l] && !(fetch_rel[l][11] && !active_history) && !status_lost[l];
    end
  end

  assign read_lane = fetch_read[0] ? 1'b0 : 1'b1;
  assign rd_valid = fetch_read[0] || fetch_read[1];
  assign rd_bank = active_bank ^ fetch_rel[read_lane][10];
  assign rd_addr = fetch_rel[read_lane][9:1];

  assign fetch_grant[0] = rd_valid && rd_ready && (read_lane == 1'b0);
  assign fetch_grant[1] = rd_valid && rd_ready && (read_lane == 1'b1);
  assign fetch_step = fetch_grant | fetch_zero;

  assign history_lost = ((fetch_want[0] && status_fresh[0] && status_lost[0]) ||
                         (fetch_want[1] && status_fresh[1] && status_lost[1])) && active_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_fresh  <= '0;
      status_stored <= '0;
      status_lost   <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        status_fresh[l]  <= !fetch_step[l] && (state != S_CONFIG);
        status_stored[l] <= !chip_distance[l][16] && (chip_distance[l] != 17'd0);
        status_lost[l]   <= fetch_rel[l][11] && !chip_distance[l][16] && (chip_distance[l] > 17'd2048);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_tag1_valid <= 1'b0;
      rd_tag1_lane  <= 1'b0;
      rd_tag1_half  <= 1'b0;
      rd_tag2_valid <= 1'b0;
      rd_tag2_lane  <= 1'b0;
      rd_tag2_half  <= 1'b0;
    end else begin
      rd_tag1_valid <= rd_valid && rd_ready;
      rd_tag1_lane  <= read_lane;
      rd_tag1_half  <= fetch_rel[read_lane][0];
      rd_tag2_valid <= rd_tag1_valid;
      rd_tag2_lane  <= rd_tag1_lane;
      rd_tag2_half  <= rd_tag1_half;
    end
  end

  // ---------------------------------------------------------------------------
  // Chip issue
  // ---------------------------------------------------------------------------
  logic        mac_busy;
  logic [3:0]  phase;
  logic [10:0] issue_m;
  logic        aligned;
  logic [3:0]  fill_count [2];
  logic [1:0]  fill_shift;
  logic        fill_done;
  logic        next_ready;
  logic        slot_free;
  logic        can_shift;
  logic        can_issue;
  logic [2:0]  lane_symbols;
  logic [2:0]  chip_symbols;
  logic [1:0]  hist_shift;
  logic [3:0]  mac_trail;
  logic        pipe_empty;

  assign next_ready = (!lane_on[0] || next_valid[0]) && (!lane_on[1] || next_valid[1]);
  assign slot_free = !mac_busy || (phase == 4'd15);
  assign can_shift = (state == S_RUN) && !aligned && next_ready && slot_free;
  assign can_issue = (state == S_RUN) && !stop && !issue_m[10] && (aligned || can_shift) && slot_free &&
                     (sym_credits >= 5'(chip_symbols));

  // symbols completed by user-chip m, per enabled lane
  always_comb begin
    lane_symbols = 3'd0;
    if (issue_m[1:0] == 2'd3) begin
      lane_symbols = 3'd1 + 3'(issue_m[2:0] == 3'd7) + 3'(issue_m[3:0] == 4'd15);
    end
    chip_symbols = (lane_on[0] ? lane_symbols : 3'd0) + (lane_on[1] ? lane_symbols : 3'd0);
  end

  for (genvar l = 0; l < 2; l++) begin : g_fill
    assign fill_shift[l] = (state == S_LOAD) && lane_on[l] && next_valid[l] && (fill_count[l] != 4'd8);
    assign hist_shift[l] = fill_shift[l] || (can_shift && lane_on[l]);
  end

  assign fill_done = (!lane_on[0] || (fill_count[0] == 4'd8)) && (!lane_on[1] || (fill_count[1] == 4'd8));
  assign pipe_empty = !mac_busy && (mac_trail == 4'd0) && !despread_busy &&
                      (read_pending == 2'b00) && !tap_tag1 && !tap_tag2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_rel    <= '0;
      fetch_left   <= '0;
      read_pending <= '0;
      next_valid   <= '0;
      fill_count   <= '{default: '0};
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (state == S_CONFIG) begin
          fetch_rel[l]    <= 12'(pass_delay[l]) - 12'd3;
          fetch_left[l]   <= PASS_CHIPS;
          read_pending[l] <= 1'b0;
          next_valid[l]   <= 1'b0;
          fill_count[l]   <= '0;
        end else begin
          if (fetch_step[l]) begin
            fetch_rel[l]  <= fetch_rel[l] + 12'd1;
            fetch_left[l] <= fetch_left[l] - 11'd1;
          end
          if (fetch_grant[l]) begin
            read_pending[l] <= 1'b1;
          end else if (rd_tag2_valid && (rd_tag2_lane == 1'(l))) begin
            read_pending[l] <= 1'b0;
          end
          if (fetch_zero[l] || (rd_tag2_valid && (rd_tag2_lane == 1'(l)))) begin
            next_valid[l] <= 1'b1;
          end else if (hist_shift[l]) begin
            next_valid[l] <= 1'b0;
          end
          if (fill_shift[l]) begin
            fill_count[l] <= fill_count[l] + 4'd1;
          end
        end
      end
    end
  end

  // read data arrives exactly two cycles after the grant
  always_ff @(posedge clk) begin
`ifndef SYNTHESIS
    static logic reset_seen = 1'b0;
    reset_seen <= reset_seen || !rst_n;
    assert (!reset_seen || !rd_tag2_valid || rd_data_valid);
    assert (!reset_seen || !tap_tag2 || tap_rdata_valid);
`endif
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (fetch_zero[l]) begin
        next_chip[l] <= '0;
      end else if (rd_tag2_valid && (rd_tag2_lane == 1'(l))) begin
        next_chip[l] <= rd_tag2_half ? rd_data[63:32] : rd_data[31:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_busy  <= 1'b0;
      phase     <= '0;
      issue_m   <= '0;
      aligned   <= 1'b0;
      mac_trail <= '0;
    end else begin
      mac_trail <= {mac_trail[2:0], mac_busy};
      if (state == S_LOAD) begin
        issue_m <= '0;
        aligned <= taps_loaded && fill_done;
      end else if (can_issue) begin
        issue_m <= issue_m + 11'd1;
        aligned <= 1'b0;
      end else if (can_shift) begin
        aligned <= 1'b1;
      end
      if (can_issue) begin
        mac_busy <= 1'b1;
        phase    <= '0;
      end else if (mac_busy) begin
        mac_busy <= (phase != 4'd15);
        phase    <= phase + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [1:0] lane_valid;
  logic [1:0] lane_active;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_active[l] = lane_on[l] && ((state == S_RUN) || (state == S_DRAIN));

    fir_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .active     (lane_active[l]),
      .hist_shift (hist_shift[l]),
      .hist_chip  (next_chip[l]),
      .tap_shift  (tap_shift[l]),
      .tap_re_in  (tap_re[15:0]),
      .tap_im_in  (tap_im[15:0]),
      .mac_start  (can_issue),
      .z_valid    (lane_valid[l]),
      .z_re       (z_re[l]),
      .z_im       (z_im[l])
    );
  end

  assign z_valid = lane_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_chip <= '0;
    end else if (state == S_CONFIG) begin
      z_chip <= '0;
    end else if (z_valid) begin
      z_chip <= z_chip + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  assign hdr_push = (state == S_HEADER) && (sym_credits != 5'd0);
  assign hdr_window = active_window;
  assign window_begin = hdr_push;
  assign sym_reserve = hdr_push ? 3'd1 : (can_issue ? chip_symbols : 3'd0);
  assign replay_load = (state == S_REPLAY);
  assign replay_bank = active_bank;
  assign window_done = (state == S_DRAIN) && pipe_empty && (stop || last_pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      stop           <= 1'b0;
      active_bank    <= 1'b0;
      active_window  <= '0;
      active_history <= 1'b0;
      pass           <= '0;
      config_wait    <= '0;
      lane_on        <= '0;
      lane_user      <= '0;
      lane_cover     <= '0;
      overrun          <= 1'b0;
      overrun_flag_set <= 1'b0;
      flag_deferred    <= 1'b0;
    end else begin
      overrun <= overrun_active || overrun_waiting || (history_lost && !stop);

      // A window overrun before its own header is flagged in the header after it.
      overrun_flag_set <= (overrun_active && (state != S_HEADER)) || overrun_waiting ||
                          (history_lost && !stop) || (hdr_push && (flag_deferred || overrun_active));
      if (hdr_push) begin
        flag_deferred <= 1'b0;
      end else if (overrun_active && (state == S_HEADER)) begin
        flag_deferred <= 1'b1;
      end

      if (state != S_IDLE && (overrun_active || history_lost || enable_rise)) begin
        stop <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          stop <= 1'b0;
          if (start_window) begin
            state          <= S_HEADER;
            active_bank    <= start_bank;
            active_window  <= bank_window[start_bank];
            active_history <= bank_history[start_bank];
          end
        end

        // the header goes out even when the window is stopped meanwhile
        S_HEADER: begin
          pass <= '0;
          if (hdr_push) begin
            state <= S_REPLAY;
          end
        end

        S_REPLAY: begin
          state       <= S_CONFIG;
          config_wait <= '0;
          lane_on     <= '0;
        end

        // replayed configuration settles two cycles after the load
        S_CONFIG: begin
          config_wait <= config_wait + 2'd1;
          if (stop) begin
            state <= S_DRAIN;
          end else if (config_wait == 2'd2) begin
            lane_on    <= pass_enable;
            lane_user  <= pass_user;
            lane_cover <= pass_cover;
            state      <= (pass_enable == 2'b00) ? S_DRAIN : S_LOAD;
          end
        end

        S_LOAD: begin
          if (stop) begin
            state <= S_DRAIN;
          end else if (taps_loaded && fill_done) begin
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (stop || (issue_m[10] && !mac_busy)) begin
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (pipe_empty) begin
            if (window_done) begin
              state <= S_IDLE;
            end else begin
              pass  <= pass + 2'd1;
              state <= S_REPLAY;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
