module aud_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_last_n
);

  // assertion is synchronized as well as release, because no flop behind
  // this block has an asynchronous reset
  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n};
  end

  assign rst_sync_n = scan_mode ? rst_n : sync_q[1];

  // the last stage itself, in every mode: the port gates take it, so no path runs from the reset input to an
  // output port, not even through the scan-mode bypass
  assign rst_last_n = sync_q[1];

endmodule
