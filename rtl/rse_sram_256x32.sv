// Wrapper of the 256x32 SRAM macro, written on port 0 and read on port 1.
module rse_sram_256x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Both chip selects stay inactive in test mode.
  logic wr_select_n;
  logic rd_select_n;

  assign wr_select_n = ~(wr_en & ~scan_mode);
  assign rd_select_n = ~(rd_en & ~scan_mode);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (wr_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (rd_select_n),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
