// ----------------------------------------------------------------------------
// lane_bounded.sv : lane with its round shift held to a limit
// ----------------------------------------------------------------------------
module lane_bounded
  import kdoa_core_pkg::*;
#(
  parameter int SHIFT_LIMIT = 48
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [2:0]         a_source,
  input  logic [2:0]         b_source,
  input  logic [6:0]         a_slot,
  input  logic [6:0]         b_slot,
  input  logic [1:0]         acc_mode,
  input  logic               subtract,
  input  logic               round_enable,
  input  logic               write_enable,
  input  logic               tree_enable,
  input  logic               magnitude_enable,
  input  logic               capture_high,
  input  logic               capture_data,
  input  logic [6:0]         capture_slot,
  input  logic               weight_operand,
  input  lane_shared_t       shared,
  input  logic               issue,
  input  logic               round_select,
  input  logic               capture,
  input  logic               pair,
  input  logic [1:0]         acc_slot,
  input  logic signed [17:0] coefficient,
  input  logic signed [17:0] data_bus,
  input  logic [33:0]        macro_bus,
  input  logic signed [17:0] pair_data_0,
  input  logic signed [17:0] pair_data_1,
  input  logic signed [17:0] weight,
  input  logic               weight_negate,
  input  logic signed [17:0] neighbor,
  input  logic               sample_load,
  input  logic [1:0]         sample_member,
  input  logic [1:0]         sample_position,
  input  logic [127:0]       sample_data,
  input  logic               sample_advance,
  output logic signed [17:0] port_b,
  output logic signed [47:0] partial,
  output logic signed [17:0] round_value,
  output logic               round_valid,
  output logic               round_saturated,
  output logic [5:0]         magnitude
);

  // Round shift limit
  // round_shift_3 is the only shift that reaches the round path. The base
  // shift round_shift_1 feeds the accumulator and passes unchanged.
  lane_shared_t bounded;

  always_comb begin
    bounded = shared;
    if (shared.round_shift_3 > 6'(SHIFT_LIMIT)) begin
      bounded.round_shift_3 = 6'(SHIFT_LIMIT);
    end
  end

  kdoa_lane u_lane (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .a_source         (a_source),
    .b_source         (b_source),
    .a_slot           (a_slot),
    .b_slot           (b_slot),
    .acc_mode         (acc_mode),
    .subtract         (subtract),
    .round_enable     (round_enable),
    .write_enable     (write_enable),
    .tree_enable      (tree_enable),
    .magnitude_enable (magnitude_enable),
    .capture_high     (capture_high),
    .capture_data     (capture_data),
    .capture_slot     (capture_slot),
    .weight_operand   (weight_operand),
    .shared           (bounded),
    .issue            (issue),
    .round_select     (round_select),
    .capture          (capture),
    .pair             (pair),
    .acc_slot         (acc_slot),
    .coefficient      (coefficient),
    .data_bus         (data_bus),
    .macro_bus        (macro_bus),
    .pair_data        ('{pair_data_0, pair_data_1}),
    .weight           (weight),
    .weight_negate    (weight_negate),
    .neighbor         (neighbor),
    .sample_load      (sample_load),
    .sample_member    (sample_member),
    .sample_position  (sample_position),
    .sample_data      (sample_data),
    .sample_advance   (sample_advance),
    .port_b           (port_b),
    .partial          (partial),
    .round_value      (round_value),
    .round_valid      (round_valid),
    .round_saturated  (round_saturated),
    .magnitude        (magnitude)
  );

endmodule
