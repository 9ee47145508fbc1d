// Wrapper of the 256 x 32 two-port macro
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        shift_hold,

  input  logic        a_mem_enable,
  input  logic        a_write_enable,
  input  logic        a_read_enable,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  input  logic        b_mem_enable,
  input  logic        b_write_enable,
  input  logic        b_read_enable,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  input  logic        bist_enable,
  input  logic        bist_a_mem_enable,
  input  logic        bist_a_write_enable,
  input  logic        bist_a_read_enable,
  input  logic [7:0]  bist_a_address,
  input  logic [31:0] bist_a_write_data,
  input  logic        bist_b_mem_enable,
  input  logic        bist_b_write_enable,
  input  logic        bist_b_read_enable,
  input  logic [7:0]  bist_b_address,
  input  logic [31:0] bist_b_write_data
);

  // Scan shift must never write the array, so every enable drops while shift_hold is high.
  logic macro_a_mem_enable;
  logic macro_b_mem_enable;
  logic macro_bist_a_mem_enable;
  logic macro_bist_b_mem_enable;

  assign macro_a_mem_enable = a_mem_enable & ~shift_hold;
  assign macro_b_mem_enable = b_mem_enable & ~shift_hold;
  assign macro_bist_a_mem_enable = bist_a_mem_enable & ~shift_hold;
  assign macro_bist_b_mem_enable = bist_b_mem_enable & ~shift_hold;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_mem_enable),
    .A_WEN       (a_write_enable),
    .A_REN       (a_read_enable),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (macro_bist_a_mem_enable),
    .A_BIST_WEN  (bist_a_write_enable),
    .A_BIST_REN  (bist_a_read_enable),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_mem_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (macro_bist_b_mem_enable),
    .B_BIST_WEN  (bist_b_write_enable),
    .B_BIST_REN  (bist_b_read_enable),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
