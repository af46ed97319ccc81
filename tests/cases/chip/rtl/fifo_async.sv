// Asynchronous FIFO with Gray-coded pointers and two-flop synchronizers.
// Each side clears its own pointers and synchronizers with its clear input. The
// owner must clear a side only while the other side neither pushes nor pops,
// because the other side would otherwise see the pointer jump.
module fifo_async #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wclear,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic [$clog2(DEPTH):0] wused,

  input  logic             rclk,
  input  logic             rclear,
  input  logic             pop,
  output logic [WIDTH-1:0] rdata,
  output logic             empty
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW-2; i >= 0; i--)
      b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];
  logic [PW-1:0]    wbin, wgray, rbin, rgray;

  // write side
  (* keep *) logic [PW-1:0] rgray_meta;
  logic [PW-1:0] rgray_w;

  always_ff @(posedge wclk) begin
    if (wclear) begin
      wbin       <= '0;
      wgray      <= '0;
      rgray_meta <= '0;
      rgray_w    <= '0;
    end else begin
      rgray_meta <= rgray;
      rgray_w    <= rgray_meta;
      if (push) begin
        wbin  <= wbin + 1'b1;
        wgray <= to_gray(wbin + 1'b1);
      end
    end
  end

  always_ff @(posedge wclk)
    if (push && !wclear)
      mem[wbin[AW-1:0]] <= wdata;

  assign wused = wbin - from_gray(rgray_w);

  // read side
  (* keep *) logic [PW-1:0] wgray_meta;
  logic [PW-1:0] wgray_r;

  always_ff @(posedge rclk) begin
    if (rclear) begin
      rbin       <= '0;
      rgray      <= '0;
      wgray_meta <= '0;
      wgray_r    <= '0;
    end else begin
      wgray_meta <= wgray;
      wgray_r    <= wgray_meta;
      if (pop) begin
        rbin  <= rbin + 1'b1;
        rgray <= to_gray(rbin + 1'b1);
      end
    end
  end

  assign empty = rgray == wgray_r;
  assign rdata = mem[rbin[AW-1:0]];

endmodule
