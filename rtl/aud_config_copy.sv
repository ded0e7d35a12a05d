module aud_config_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // every reader of the configuration has a copy of the same fields, so keep stops synthesis from merging the
  // copies back into one flop and its wire across the die
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
