// -----------------------------------------------------------------------------
// sym_out.sv
// Symbol FIFO and south symbol port
// -----------------------------------------------------------------------------
module sym_out
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // words from the despreader and the sequencer
  input  logic        sym_push,
  input  logic [31:0] sym_word,
  input  logic        hdr_push,
  input  logic [15:0] hdr_window,
  input  logic        overrun,
  input  logic        overrun_flag_set,

  // space reservation
  input  logic [2:0]  sym_reserve,
  output logic [4:0]  sym_credits,

  output logic        overrun_set,

  // symbol port
  output logic [31:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready
);

  localparam int DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Header word
  // ---------------------------------------------------------------------------
  logic        overrun_flag;
  logic        header_flag;
  logic [31:0] header_word;

  assign header_flag = overrun_flag || overrun_flag_set;
  assign header_word = {SYM_HEADER_USER, 4'b0000, header_flag, 8'h00, hdr_window};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      overrun_set  <= 1'b0;
    end else begin
      overrun_set <= overrun;
      if (hdr_push) begin
        overrun_flag <= 1'b0;
      end else if (overrun_flag_set) begin
        overrun_flag <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  logic [31:0] fifo_word [DEPTH];
  logic [3:0]  write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [31:0] fifo_head;
  logic [4:0]  fifo_count;
  logic        fifo_write;
  logic        fifo_read;
  logic [31:0] write_word;

  assign fifo_write = sym_push || hdr_push;
  assign write_word = hdr_push ? header_word : sym_word;

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_word[write_pointer] <= write_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      fifo_count    <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fifo_count <= fifo_count + 5'(fifo_write) - 5'(fifo_read);
    end
  end

  // one-hot read select, so that no pointer fans out to the whole array
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        fifo_head = fifo_head | fifo_word[i];
      end
    end
  end
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen || !rst_n;
  // Space is reserved before a user-chip starts, so a write always finds room.
  assert property (@(posedge clk) !reset_seen || !(sym_push && hdr_push));
  assert property (@(posedge clk) !reset_seen || !(fifo_write && (fifo_count == 5'(DEPTH)) && !fifo_read));
`endif
  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_credits <= 5'(DEPTH);
    end else begin
      sym_credits <= sym_credits + 5'(fifo_read) - 5'(sym_reserve);
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol port
  // ---------------------------------------------------------------------------
  // The output register loads whenever it is empty or its word is being
  // taken, so sym_ready reaches its load enable directly. Valid is held until
  // the word is taken.
  assign fifo_read = (fifo_count != 5'd0) && (!sym_valid || sym_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (!sym_valid || sym_ready) begin
      sym_valid <= (fifo_count != 5'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= '0;
    end else if (fifo_read) begin
      sym_data <= fifo_head;
    end
  end

endmodule
