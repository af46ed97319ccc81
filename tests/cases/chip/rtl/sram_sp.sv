// Single-port SRAM mapped onto the smallest fakeram7 macro that fits.
// Unused address bits are tied low and unused data bits are written as zero.
module sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata
);

  localparam int AW = $clog2(DEPTH);

  localparam int MACRO_DEPTH =
    (DEPTH <= 64  && WIDTH <= 21) ? 64  :
    (DEPTH <= 64  && WIDTH <= 25) ? 64  :
    (DEPTH <= 64  && WIDTH <= 28) ? 64  :
    (DEPTH <= 256 && WIDTH <= 32) ? 256 :
    (DEPTH <= 256 && WIDTH <= 34) ? 256 :
    (DEPTH <= 128 && WIDTH <= 64) ? 128 : 0;

  localparam int MACRO_WIDTH =
    (DEPTH <= 64  && WIDTH <= 21) ? 21 :
    (DEPTH <= 64  && WIDTH <= 25) ? 25 :
    (DEPTH <= 64  && WIDTH <= 28) ? 28 :
    (DEPTH <= 256 && WIDTH <= 32) ? 32 :
    (DEPTH <= 256 && WIDTH <= 34) ? 34 :
    (DEPTH <= 128 && WIDTH <= 64) ? 64 : 0;

  localparam int MAW = $clog2(MACRO_DEPTH);

  logic [MAW-1:0]         macro_addr;
  logic [MACRO_WIDTH-1:0] macro_wdata;

  // A macro wider than the word has spare bits, written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_WIDTH-1:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_addr  = MAW'(addr);
  assign macro_wdata = MACRO_WIDTH'(wdata);
  assign rdata       = macro_rdata[WIDTH-1:0];

  generate
    if (MACRO_DEPTH == 64 && MACRO_WIDTH == 21) begin : g_64x21
      fakeram7_64x21 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(macro_addr),
                              .wd_in(macro_wdata), .rd_out(macro_rdata));
    end else if (MACRO_DEPTH == 64 && MACRO_WIDTH == 25) begin : g_64x25
      fakeram7_64x25 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(macro_addr),
                              .wd_in(macro_wdata), .rd_out(macro_rdata));
    end else if (MACRO_DEPTH == 64 && MACRO_WIDTH == 28) begin : g_64x28
      fakeram7_64x28 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(macro_addr),
                              .wd_in(macro_wdata), .rd_out(macro_rdata));
    end else if (MACRO_DEPTH == 256 && MACRO_WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(macro_addr),
                               .wd_in(macro_wdata), .rd_out(macro_rdata));
    end else if (MACRO_DEPTH == 256 && MACRO_WIDTH == 34) begin : g_256x34
      fakeram7_256x34 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(macro_addr),
                               .wd_in(macro_wdata), .rd_out(macro_rdata));
    end else if (MACRO_DEPTH == 128 && MACRO_WIDTH == 64) begin : g_128x64
      fakeram7_128x64 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(macro_addr),
                               .wd_in(macro_wdata), .rd_out(macro_rdata));
    end else begin : g_none
      $error("sram_sp: no fakeram7 macro holds %0d words of %0d bits", DEPTH, WIDTH);
    end
  endgenerate

  if (AW > MAW) begin : g_addr_check
    $error("sram_sp: address wider than the macro");
  end

endmodule
