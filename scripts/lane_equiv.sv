// ----------------------------------------------------------------------------
// lane_equiv.sv : lane miter under a bound on the round shift
// ----------------------------------------------------------------------------
module lane_equiv #(
  parameter int SHIFT_LIMIT = 48
) (
  input  logic [5:0] shift,
  input  logic [6:0] above_high,
  input  logic [6:0] above_low,
  output logic       fault
);

  logic differ;
  logic allowed;

  lane_miter u_miter (
    .\in_round_shift_4.q      (shift),
    .\in_round_above_high_4.q (above_high),
    .\in_round_above_low_4.q  (above_low),
    .trigger                  (differ)
  );

  // The lane loads the thermometer codes together with the shift.
  always_comb begin
    allowed = shift <= 6'(SHIFT_LIMIT);
    for (int k = 0; k < 7; k++) begin
      allowed &= above_high[k] == (3'(k) < shift[5:3]);
      allowed &= above_low[k] == (3'(k) < shift[2:0]);
    end
    fault = allowed & differ;
  end

endmodule
