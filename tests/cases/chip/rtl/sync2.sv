// Two-flop synchronizer for a level that changes slowly
module sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* keep *) logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
