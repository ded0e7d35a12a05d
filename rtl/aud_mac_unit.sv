module aud_mac_unit #(
  parameter bit DOWNMIX = 1'b1
) (
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic         mac_valid,
  input  logic         mac_decimate,
  input  logic         mac_second,
  input  logic         mac_first,
  input  logic         mac_last,
  input  logic [7:0]   mac_select,
  input  logic [511:0] hist_rdata,
  input  logic [23:0]  mac_sample,
  input  logic [15:0]  coef_lane,
  input  logic [15:0]  tap_value,

  output logic         result_valid,
  output logic         result_decimate,
  output logic         result_channel,
  output logic [23:0]  result_data,
  output logic         unit_busy
);

  // sign-extension constant of the eight booth rows, -2^24 * (4^8 - 1) / 3
  localparam logic [39:0] BOOTH_BIAS = 40'haa_ab00_0000;

  logic             input_valid;
  logic             input_decimate;
  logic             input_second;
  logic             input_first;
  logic             input_last;
  logic [7:0]       input_select;
  logic [23:0]      input_sample;

  logic [47:0]      history_word;
  logic             term_in;
  logic             operand_valid;
  logic             operand_decimate;
  logic             operand_first;
  logic             operand_last;
  logic [47:0]      held_word;
  logic [47:0]      operand_word;
  logic [15:0]      operand_coef;

  logic [24:0]      fold_a;
  logic [24:0]      fold_b;
  logic             pre_valid;
  logic             second_pending;
  logic             pre_decimate;
  logic             pre_channel;
  logic             pre_first;
  logic             pre_last;
  logic [23:0]      pre_operand;
  logic [23:0]      pre_second_operand;
  logic [15:0]      pre_coef;

  logic [16:0]      multiplier;
  logic [7:0]       booth_negative;
  logic [8:0][39:0] booth_row;
  logic [2:0][79:0] level1;
  logic [1:0][79:0] level2;
  logic [79:0]      level3;
  logic [79:0]      level4;
  logic [39:0]      tree_sum;
  logic [39:0]      tree_carry;
  logic             partial_valid;
  logic             partial_decimate;
  logic             partial_channel;
  logic             partial_first;
  logic             partial_last;
  logic [39:0]      partial_sum;
  logic [39:0]      partial_carry;

  logic             product_valid;
  logic             product_decimate;
  logic             product_channel;
  logic             product_first;
  logic             product_last;
  logic [39:0]      product;

  logic [45:0]      addend;
  logic [45:0]      acc_a;
  logic [45:0]      acc_b;
  logic [45:0]      acc_base;
  logic [45:0]      acc_next;
  logic             round_pending;
  logic             round_decimate;
  logic             round_channel;

  logic [45:0]      acc_final;
  logic [31:0]      scaled;
  logic [23:0]      saturated;

  // input stage
  // the control waits here for one cycle, because the history and coefficient words are registered beside
  // their macros and reach the unit a cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= mac_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid) begin
      input_decimate <= mac_decimate;
      input_second <= mac_second;
      input_first <= mac_first;
      input_last <= mac_last;
      input_select <= mac_select;
    end
  end

  if (DOWNMIX) begin : g_sample
    always_ff @(posedge clk) begin
      if (mac_valid) begin
        input_sample <= mac_sample;
      end
    end
  end else begin : g_no_sample
    assign input_sample = 24'd0;
  end

  // operand stage
  always_comb begin
    history_word = '0;
    for (int sink = 0; sink < 8; sink++) begin
      history_word = history_word | ({48{input_select[sink]}} & hist_rdata[64*sink +: 48]);
    end
  end

  assign term_in = input_valid && (!input_decimate || input_second);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= term_in;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && input_decimate && !input_second) begin
      held_word <= history_word;
    end
    if (term_in) begin
      operand_word[47:24] <= history_word[47:24];
      operand_word[23:0] <= input_decimate ? history_word[23:0] : input_sample;
      operand_coef <= input_decimate ? tap_value : coef_lane;
      operand_decimate <= input_decimate;
      operand_first <= input_first;
      operand_last <= input_last;
    end
  end

  // pre-add of the folded taps, channel a now and channel b next cycle
  assign fold_a = {held_word[23], held_word[23:0]} + {operand_word[23], operand_word[23:0]} + 25'd1;
  assign fold_b = {held_word[47], held_word[47:24]} + {operand_word[47], operand_word[47:24]} + 25'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pre_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      pre_valid <= operand_valid || second_pending;
      second_pending <= operand_valid && operand_decimate;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      pre_operand <= operand_decimate ? fold_a[24:1] : operand_word[23:0];
      pre_coef <= operand_coef;
      pre_decimate <= operand_decimate;
      pre_channel <= 1'b0;
      pre_first <= operand_first;
      pre_last <= operand_last;
    end else if (second_pending) begin
      pre_operand <= pre_second_operand;
      pre_channel <= 1'b1;
    end
    if (operand_valid && operand_decimate) begin
      pre_second_operand <= fold_b[24:1];
    end
  end

  // multiply 1, radix-4 booth rows of the coefficient
  assign multiplier = {pre_coef, 1'b0};

  for (genvar row = 0; row < 8; row++) begin : g_booth
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [24:0] magnitude;
    logic [24:0] selected;
    logic [39:0] shifted;

    assign triplet = multiplier[2*row +: 3];
    assign one = triplet[0] ^ triplet[1];
    assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign booth_negative[row] = triplet[2];
    assign magnitude = ({25{one}} & {pre_operand[23], pre_operand}) | ({25{two}} & {pre_operand, 1'b0});
    assign selected = magnitude ^ {25{triplet[2]}};
    assign shifted = {15'd0, ~selected[24], selected[23:0]} << (2 * row);

    // the +1 of a negated row sits below the next row, where that row has no bits
    if (row == 0) begin : g_first
      assign booth_row[row] = shifted;
    end else begin : g_next
      assign booth_row[row] = shifted | ({39'd0, booth_negative[row-1]} << (2 * row - 2));
    end
  end

  assign booth_row[8] = BOOTH_BIAS | ({39'd0, booth_negative[7]} << 14);

  // carry-save tree, nine rows to two
  function automatic logic [79:0] carry_save(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] majority;
    sum = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[38:0], 1'b0, sum};
  endfunction

  assign level1[0] = carry_save(booth_row[0], booth_row[1], booth_row[2]);
  assign level1[1] = carry_save(booth_row[3], booth_row[4], booth_row[5]);
  assign level1[2] = carry_save(booth_row[6], booth_row[7], booth_row[8]);
  assign level2[0] = carry_save(level1[0][39:0], level1[0][79:40], level1[1][39:0]);
  assign level2[1] = carry_save(level1[1][79:40], level1[2][39:0], level1[2][79:40]);
  assign level3 = carry_save(level2[0][39:0], level2[0][79:40], level2[1][39:0]);
  assign level4 = carry_save(level3[39:0], level3[79:40], level2[1][79:40]);
  assign tree_sum = level4[39:0];
  assign tree_carry = level4[79:40];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= pre_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_valid) begin
      partial_sum <= tree_sum;
      partial_carry <= tree_carry;
      partial_decimate <= pre_decimate;
      partial_channel <= pre_channel;
      partial_first <= pre_first;
      partial_last <= pre_last;
    end
  end

  // multiply 2, carry-propagate add
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product <= partial_sum + partial_carry;
      product_decimate <= partial_decimate;
      product_channel <= partial_channel;
      product_first <= partial_first;
      product_last <= partial_last;
    end
  end

  // accumulate into a or b
  // the first term loads the rounding bias with it, so that the round stage needs no adder
  assign addend = {{6{product[39]}}, product};
  assign acc_base = product_first ? (product_decimate ? 46'd16384 : 46'd8192) : (product_channel ? acc_b : acc_a);
  assign acc_next = acc_base + addend;

  always_ff @(posedge clk) begin
    if (product_valid && !product_channel) begin
      acc_a <= acc_next;
    end
    if (product_valid && product_channel) begin
      acc_b <= acc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      round_pending <= 1'b0;
    end else begin
      round_pending <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_last) begin
      round_decimate <= product_decimate;
      round_channel <= product_channel;
    end
  end

  // scale and saturate, 2^14 for downmix and 2^15 for decimation
  assign acc_final = round_channel ? acc_b : acc_a;
  assign scaled = round_decimate ? {acc_final[45], acc_final[45:15]} : acc_final[45:14];

  always_comb begin
    if (scaled[31:23] == {9{scaled[31]}}) begin
      saturated = scaled[23:0];
    end else if (scaled[31]) begin
      saturated = 24'h80_0000;
    end else begin
      saturated = 24'h7f_ffff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= round_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (round_pending) begin
      result_data <= saturated;
      result_decimate <= round_decimate;
      result_channel <= round_channel;
    end
  end

  assign unit_busy = input_valid | operand_valid | second_pending | pre_valid | partial_valid | product_valid | round_pending | result_valid;

endmodule
