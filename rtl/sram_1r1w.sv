// SRAM wrapper

module sram_1r1w #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     test_enable,

  // Read port
  input  logic                     read_en,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [63:0]              read_data,

  // Write port
  input  logic                     write_en,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask
);

  // Clock each port only on the cycles that use it. The macro draws its clock power on every
  // edge of rclk and wclk, whether or not the port is enabled.
  logic read_clk;
  logic write_clk;

  ICGx1_ASAP7_75t_L u_read_gate (
    .CLK  (clk),
    .ENA  (read_en),
    .SE   (test_enable),
    .GCLK (read_clk)
  );

  ICGx1_ASAP7_75t_L u_write_gate (
    .CLK  (clk),
    .ENA  (write_en),
    .SE   (test_enable),
    .GCLK (write_clk)
  );

  // Pick the macro by depth
  if (DEPTH == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_en),
      .raddr_in  (read_addr),
      .rdata_out (read_data),
      .wclk      (write_clk),
      .wen_in    (write_en),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_en),
      .raddr_in  (read_addr),
      .rdata_out (read_data),
      .wclk      (write_clk),
      .wen_in    (write_en),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end

endmodule
