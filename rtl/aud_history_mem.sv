module aud_history_mem (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        read_q;
  logic [63:0] macro_rdata;
  logic [47:0] read_word;

  aud_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (macro_rdata)
  );

  // read data register
  // the word is registered beside the macro, so the wires to every MAC unit start from flops and take a whole
  // cycle; bits 63:48 are written as zero and never read
  always_ff @(posedge clk) begin
    read_q <= ce && !we;
    if (read_q) begin
      read_word <= macro_rdata[47:0];
    end
  end

  assign rdata = {16'd0, read_word};

endmodule
