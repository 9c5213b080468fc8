// -----------------------------------------------------------------------------
// sram_models.sv
// Simulation models of the kit's three SRAM macros, with stuck-at cells
// -----------------------------------------------------------------------------
// Written from the macros' port lists and the behaviour that the kit's
// functional models give: on a clock edge with the memory enabled, a write
// stores the data under the bit mask and, with the read enable also high,
// returns the written word (write-through); a read alone returns the stored
// word. BIST_EN selects the BIST port's clock, enables, address, data and
// mask. The two-port macro has two such ports on one array. A_DLY and B_DLY
// are not modelled, as in the kit's models. Outputs start unknown.
//
// Stuck-at cells: +sram_stuck=HEX sets, by the index that MBIST_STATUS gives
// each of the 18 memories (Otemanu-EQ Specification, top level, memory BIST),
// the memories that hold one cell at 1. The cell is stored and read as 1;
// a write-through returns the written word, since that path does not read
// the array. A model whose instance name names no memory of the index table
// takes no fault, so a run that expects the fault reports the missing BIST
// fail.

module sram_model #(
  parameter int WIDTH = 32,
  parameter int ABITS = 9,
  parameter int PORTS = 2
) (
  input  logic [1:0]            clk,
  input  logic [1:0]            men,
  input  logic [1:0]            wen,
  input  logic [1:0]            ren,
  input  logic [1:0][ABITS-1:0] addr,
  input  logic [1:0][WIDTH-1:0] din,
  input  logic [1:0][WIDTH-1:0] bm,
  output logic [1:0][WIDTH-1:0] dout,
  input  logic [1:0]            bist_clk,
  input  logic [1:0]            bist_en,
  input  logic [1:0]            bist_men,
  input  logic [1:0]            bist_wen,
  input  logic [1:0]            bist_ren,
  input  logic [1:0][ABITS-1:0] bist_addr,
  input  logic [1:0][WIDTH-1:0] bist_din,
  input  logic [1:0][WIDTH-1:0] bist_bm
);

  logic [WIDTH-1:0] array [2**ABITS];
  logic [WIDTH-1:0] q     [2];

  // ---------------------------------------------------------------------------
  // Stuck-at cell
  // ---------------------------------------------------------------------------

  logic             stuck_on;
  logic [ABITS-1:0] stuck_addr;
  logic [WIDTH-1:0] stuck_bits;

  function automatic bit has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int memory_index(input string path);
    string parts [4];
    int    carrier;
    parts = '{"u_smpbuf0", "u_smpbuf1", "u_stat_re", "u_stat_im"};
    if (has(path, "u_factor")) return 16;
    if (has(path, "u_rhs")) return 17;
    carrier = -1;
    for (int c = 0; c < 4; c++) begin
      if (has(path, $sformatf("u_carrier%0d", c))) carrier = c;
    end
    if (carrier < 0) return -1;
    foreach (parts[m]) begin
      if (has(path, parts[m])) return 4 * carrier + m;
    end
    return -1;
  endfunction

  initial begin
    logic [17:0] mask;
    int          index;
    stuck_on   = 1'b0;
    stuck_addr = '0;
    stuck_bits = '0;
    index      = memory_index($sformatf("%m"));
    if ($value$plusargs("sram_stuck=%h", mask) && index >= 0 && mask[index]) begin
      stuck_on   = 1'b1;
      stuck_addr = ABITS'((97 * index + 41) % (2 ** ABITS));
      stuck_bits = WIDTH'(1) << ((7 * index + 3) % WIDTH);
      $display("note: memory %0d (%m) holds bit %0d of word %0d at 1", index, (7 * index + 3) % WIDTH,
               stuck_addr);
    end
  end

  function automatic logic [WIDTH-1:0] stuck(input logic [ABITS-1:0] address);
    return (stuck_on && address == stuck_addr) ? stuck_bits : '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    wire             port_clk  = bist_en[p] ? bist_clk[p]  : clk[p];
    wire             port_men  = bist_en[p] ? bist_men[p]  : men[p];
    wire             port_wen  = bist_en[p] ? bist_wen[p]  : wen[p];
    wire             port_ren  = bist_en[p] ? bist_ren[p]  : ren[p];
    wire [ABITS-1:0] port_addr = bist_en[p] ? bist_addr[p] : addr[p];
    wire [WIDTH-1:0] port_din  = bist_en[p] ? bist_din[p]  : din[p];
    wire [WIDTH-1:0] port_bm   = bist_en[p] ? bist_bm[p]   : bm[p];
    wire [WIDTH-1:0] written   = (array[port_addr] & ~port_bm) | (port_din & port_bm);

    always @(posedge port_clk) begin
      if (port_men && port_wen) begin
        array[port_addr] <= written | stuck(port_addr);
        if (port_ren) q[p] <= written;
      end else if (port_men && port_ren) begin
        q[p] <= array[port_addr] | stuck(port_addr);
      end
    end

    assign dout[p] = q[p];
  end

  for (genvar p = PORTS; p < 2; p++) begin : g_unused
    assign dout[p] = '0;
  end

endmodule

// -----------------------------------------------------------------------------
// Single-port macros
// -----------------------------------------------------------------------------

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  logic [1:0][63:0] dout;

  sram_model #(.WIDTH(64), .ABITS(9), .PORTS(1)) u_model (
    .clk       ({1'b0, A_CLK}),
    .men       ({1'b0, A_MEN}),
    .wen       ({1'b0, A_WEN}),
    .ren       ({1'b0, A_REN}),
    .addr      ({9'd0, A_ADDR}),
    .din       ({64'd0, A_DIN}),
    .bm        ({64'd0, A_BM}),
    .dout      (dout),
    .bist_clk  ({1'b0, A_BIST_CLK}),
    .bist_en   ({1'b0, A_BIST_EN}),
    .bist_men  ({1'b0, A_BIST_MEN}),
    .bist_wen  ({1'b0, A_BIST_WEN}),
    .bist_ren  ({1'b0, A_BIST_REN}),
    .bist_addr ({9'd0, A_BIST_ADDR}),
    .bist_din  ({64'd0, A_BIST_DIN}),
    .bist_bm   ({64'd0, A_BIST_BM})
  );

  assign A_DOUT = dout[0];
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);
  logic [1:0][47:0] dout;

  sram_model #(.WIDTH(48), .ABITS(8), .PORTS(1)) u_model (
    .clk       ({1'b0, A_CLK}),
    .men       ({1'b0, A_MEN}),
    .wen       ({1'b0, A_WEN}),
    .ren       ({1'b0, A_REN}),
    .addr      ({8'd0, A_ADDR}),
    .din       ({48'd0, A_DIN}),
    .bm        ({48'd0, A_BM}),
    .dout      (dout),
    .bist_clk  ({1'b0, A_BIST_CLK}),
    .bist_en   ({1'b0, A_BIST_EN}),
    .bist_men  ({1'b0, A_BIST_MEN}),
    .bist_wen  ({1'b0, A_BIST_WEN}),
    .bist_ren  ({1'b0, A_BIST_REN}),
    .bist_addr ({8'd0, A_BIST_ADDR}),
    .bist_din  ({48'd0, A_BIST_DIN}),
    .bist_bm   ({48'd0, A_BIST_BM})
  );

  assign A_DOUT = dout[0];
endmodule

// -----------------------------------------------------------------------------
// Two-port macro
// -----------------------------------------------------------------------------

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  logic [1:0][31:0] dout;

  sram_model #(.WIDTH(32), .ABITS(9), .PORTS(2)) u_model (
    .clk       ({B_CLK, A_CLK}),
    .men       ({B_MEN, A_MEN}),
    .wen       ({B_WEN, A_WEN}),
    .ren       ({B_REN, A_REN}),
    .addr      ({B_ADDR, A_ADDR}),
    .din       ({B_DIN, A_DIN}),
    .bm        ({B_BM, A_BM}),
    .dout      (dout),
    .bist_clk  ({B_BIST_CLK, A_BIST_CLK}),
    .bist_en   ({B_BIST_EN, A_BIST_EN}),
    .bist_men  ({B_BIST_MEN, A_BIST_MEN}),
    .bist_wen  ({B_BIST_WEN, A_BIST_WEN}),
    .bist_ren  ({B_BIST_REN, A_BIST_REN}),
    .bist_addr ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_din  ({B_BIST_DIN, A_BIST_DIN}),
    .bist_bm   ({B_BIST_BM, A_BIST_BM})
  );

  assign A_DOUT = dout[0];
  assign B_DOUT = dout[1];
endmodule
