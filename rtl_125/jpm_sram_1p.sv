// ---------------------------------------------------------------------
// jpm_sram_1p.sv    512x64 single-port SRAM and its output register
// ---------------------------------------------------------------------

module jpm_sram_1p (
  // functional port
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,

  // BIST port
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,

  // output register
  input  logic        read_clk,
  output logic [63:0] read_data
);

  logic [63:0] dout;

  // Macro
  // The write mask is unused, so both masks are tied open. A_DLY is
  // tied high as the kit's datasheet recommends.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Output register
  // Clock-to-output is 6.5 ns at the slow corner, so the data is
  // registered beside the macro with no logic in front.
  always_ff @(posedge read_clk) begin
    read_data <= dout;
  end

endmodule
