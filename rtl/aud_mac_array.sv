module aud_mac_array #(
  parameter int NUM_MAC_UNITS = 6
) (
  input  logic [NUM_MAC_UNITS-1:0]    clk_unit,
  input  logic                        rst_sync_n,

  input  logic [NUM_MAC_UNITS-1:0]    mac_valid,
  input  logic [NUM_MAC_UNITS-1:0]    mac_decimate,
  input  logic [NUM_MAC_UNITS-1:0]    mac_second,
  input  logic [NUM_MAC_UNITS-1:0]    mac_first,
  input  logic [NUM_MAC_UNITS-1:0]    mac_last,
  input  logic [8*NUM_MAC_UNITS-1:0]  mac_select,
  input  logic [5*NUM_MAC_UNITS-1:0]  mac_tap,
  input  logic [23:0]                 mac_sample,
  input  logic [511:0]                hist_rdata,
  input  logic [63:0]                 coef_rd_data,

  output logic [NUM_MAC_UNITS-1:0]    result_valid,
  output logic [NUM_MAC_UNITS-1:0]    result_decimate,
  output logic [NUM_MAC_UNITS-1:0]    result_channel,
  output logic [24*NUM_MAC_UNITS-1:0] result_data,
  output logic [NUM_MAC_UNITS-1:0]    unit_busy
);

  logic [5*NUM_MAC_UNITS-1:0]  tap_index;
  logic [16*NUM_MAC_UNITS-1:0] tap_value;

  // tap index, registered with each unit's input stage
  for (genvar unit = 0; unit < NUM_MAC_UNITS; unit++) begin : g_tap
    always_ff @(posedge clk_unit[unit]) begin
      if (mac_valid[unit]) begin
        tap_index[5*unit +: 5] <= mac_tap[5*unit +: 5];
      end
    end
  end

  aud_decim_taps #(
    .NUM_READS (NUM_MAC_UNITS)
  ) u_taps (
    .tap_index (tap_index),
    .tap_value (tap_value)
  );

  // units 4 and up never downmix, so their downmix inputs are tied off
  for (genvar unit = 0; unit < NUM_MAC_UNITS; unit++) begin : g_unit
    localparam bit DOWNMIX = unit < 4;

    aud_mac_unit #(
      .DOWNMIX (DOWNMIX)
    ) u_unit (
      .clk             (clk_unit[unit]),
      .rst_sync_n      (rst_sync_n),
      .mac_valid       (mac_valid[unit]),
      .mac_decimate    (mac_decimate[unit] | !DOWNMIX),
      .mac_second      (mac_second[unit]),
      .mac_first       (mac_first[unit]),
      .mac_last        (mac_last[unit]),
      .mac_select      (mac_select[8*unit +: 8]),
      .hist_rdata      (hist_rdata),
      .mac_sample      (mac_sample),
      .coef_lane       (DOWNMIX ? coef_rd_data[16*(unit%4) +: 16] : 16'd0),
      .tap_value       (tap_value[16*unit +: 16]),
      .result_valid    (result_valid[unit]),
      .result_decimate (result_decimate[unit]),
      .result_channel  (result_channel[unit]),
      .result_data     (result_data[24*unit +: 24]),
      .unit_busy       (unit_busy[unit])
    );
  end

endmodule
