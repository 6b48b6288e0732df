// ----------------------------------------------------------------------------
// kdoa_lane_tb.sv : unit testbench of the lane's round path
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module kdoa_lane_tb;
  import kdoa_core_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int CASES            = 8192;
  localparam int WATCHDOG_CYCLES  = 10 * CASES;
  localparam int SCALE_SLOT       = 1;
  localparam int BASE_SLOT        = 2;
  localparam int BASE_SHIFT       = 30;
  localparam int MIDDLE_SHIFT     = 13;
  localparam int SHIFTS           = 64;
  localparam int RANDOM_PER_SHIFT = 6;

  // ==========================================================================
  // Clock and the lane
  // ==========================================================================
  real         period_ns = 1.0;
  int unsigned seed      = 1;

  logic               clk              = 1'b0;
  logic               rst              = 1'b1;
  logic               scan_en          = 1'b0;
  logic [2:0]         a_source         = A_DATA;
  logic [2:0]         b_source         = B_ONE;
  logic [6:0]         a_slot           = '0;
  logic [6:0]         b_slot           = '0;
  logic [1:0]         acc_mode         = ACC_HOLD;
  logic               subtract         = 1'b0;
  logic               round_enable     = 1'b0;
  logic               write_enable     = 1'b0;
  logic               tree_enable      = 1'b0;
  logic               magnitude_enable = 1'b0;
  logic               capture_high     = 1'b0;
  logic               capture_data     = 1'b0;
  logic [6:0]         capture_slot     = '0;
  logic               weight_operand   = 1'b0;
  lane_shared_t       shared;
  logic               issue            = 1'b0;
  logic               round_select     = 1'b0;
  logic               capture          = 1'b0;
  logic               pair             = 1'b0;
  logic [1:0]         acc_slot         = '0;
  logic signed [17:0] coefficient      = '0;
  logic signed [17:0] data_bus         = '0;
  logic [33:0]        macro_bus        = '0;
  logic signed [17:0] pair_data [2];
  logic signed [17:0] weight           = '0;
  logic               weight_negate    = 1'b0;
  logic signed [17:0] neighbor         = '0;
  logic               sample_load      = 1'b0;
  logic [1:0]         sample_member    = '0;
  logic [1:0]         sample_position  = '0;
  logic [127:0]       sample_data      = '0;
  logic               sample_advance   = 1'b0;

  wire signed [17:0] port_b;
  wire signed [47:0] partial;
  wire signed [17:0] round_value;
  wire               round_valid;
  wire               round_saturated;
  wire        [5:0]  magnitude;

  assign pair_data[0] = '0;
  assign pair_data[1] = '0;

  kdoa_lane #(.LANES(8), .INDEX(3), .SLOTS(34)) dut (.*);

  always #(period_ns / 2.0) clk = ~clk;

  // ==========================================================================
  // Shared fields
  // ==========================================================================
  // The broadcast stages of the spine, which end one cycle short of the
  // stage in which the lane reads each field.
  logic [1:0] bus_round_acc    = '0;
  logic [5:0] bus_round_shift  = '0;
  logic       bus_round_narrow = 1'b0;
  logic [6:0] bus_write_slot   = '0;

  typedef struct packed {
    logic [1:0] round_acc;
    logic [5:0] round_shift;
    logic       round_narrow;
    logic [6:0] write_slot;
  } fields_t;

  fields_t fields [1:4];

  always @(posedge clk) begin
    fields[1] <= {bus_round_acc, bus_round_shift, bus_round_narrow, bus_write_slot};
    for (int s = 2; s <= 4; s++) begin
      fields[s] <= fields[s - 1];
    end
  end

  assign shared.write_slot_1      = fields[1].write_slot;
  assign shared.round_shift_1     = fields[1].round_shift;
  assign shared.round_acc_2       = fields[2].round_acc;
  assign shared.round_shift_3     = fields[3].round_shift;
  assign shared.round_narrow_3    = fields[3].round_narrow;
  assign shared.write_slot_4      = fields[4].write_slot;
  assign shared.magnitude_round_5 = 1'b0;
  assign shared.magnitude_clear_5 = 1'b0;

  // ==========================================================================
  // Reference rounding
  // ==========================================================================
  // W_b(x, k) of the specification's rounding rule, with b = 18 (wide) or
  // 17 (narrow).
  typedef struct packed {
    logic signed [47:0] word;
    logic [5:0]         shift;
    logic               narrow;
    logic signed [17:0] value;
    logic               saturated;
  } round_case_t;

  round_case_t cases [CASES];
  int          case_count  = 0;
  int          shift_cases = 0;

  function automatic round_case_t reference(logic signed [47:0] word, int shift, bit narrow);
    logic signed [71:0] x;
    logic signed [71:0] quotient;
    logic signed [71:0] remainder;
    logic signed [71:0] half;
    logic signed [71:0] high;
    logic signed [71:0] low;
    round_case_t        result;

    x = {{24{word[47]}}, word};
    quotient = x;
    if (shift > 0) begin
      quotient = x >>> shift;
      remainder = x - (quotient <<< shift);
      half = 72'sd1 <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 72'sd1;
    end
    high = narrow ? 72'sd65535 : 72'sd131071;
    low = -high - 72'sd1;

    result.word = word;
    result.shift = 6'(shift);
    result.narrow = narrow;
    result.saturated = quotient > high || quotient < low;
    if (quotient > high) begin
      result.value = 18'(high);
    end else if (quotient < low) begin
      result.value = 18'(low);
    end else begin
      result.value = 18'(quotient);
    end
    return result;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int errors     = 0;
  bit keep_going = 1'b0;
  int wrong      = 0;
  int wrong_low  = SHIFTS;
  int wrong_high = -1;

  function automatic void wrong_at(int shift);
    wrong++;
    if (shift < wrong_low) wrong_low = shift;
    if (shift > wrong_high) wrong_high = shift;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 10 && !keep_going) begin
      $error("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // in_flight[d] is the case whose round instruction was on the bus d cycles
  // before the cycle that this edge ends, or -1. Its accumulator word is on
  // partial in cycle 4, round_valid and round_saturated follow in cycle 5 and
  // the round_value register in cycle 6.
  int     issued_case   = -1;
  int     in_flight [7] = '{default: -1};
  int     checked       = 0;
  int     saturations   = 0;
  longint cycle         = 0;

  always @(posedge clk) begin : monitor
    round_case_t expected;

    for (int d = 6; d > 0; d--) begin
      in_flight[d] = in_flight[d - 1];
    end
    in_flight[0] = rst ? -1 : issued_case;

    if (!rst) begin
      if (in_flight[4] >= 0) begin
        expected = cases[in_flight[4]];
        if (partial !== expected.word) begin
          fail($sformatf("case %0d: accumulator word %h, built for %h", in_flight[4], partial, expected.word));
        end
      end else if (partial !== 48'sd0) begin
        fail($sformatf("partial %h without a tree instruction", partial));
      end

      if (round_valid !== (in_flight[5] >= 0)) begin
        fail($sformatf("round_valid %b, expected %b", round_valid, in_flight[5] >= 0));
      end
      if (in_flight[5] >= 0) begin
        expected = cases[in_flight[5]];
        if (round_saturated !== expected.saturated) begin
          wrong_at(expected.shift);
          fail($sformatf("case %0d: word %h shift %0d narrow %0d saturated %b, expected %b", in_flight[5],
                         expected.word, expected.shift, expected.narrow, round_saturated, expected.saturated));
        end
      end else if (round_saturated !== 1'b0) begin
        fail("round_saturated without a round");
      end

      if (in_flight[6] >= 0) begin
        expected = cases[in_flight[6]];
        if (round_value !== expected.value) begin
          wrong_at(expected.shift);
          fail($sformatf("case %0d: word %h shift %0d narrow %0d gave %0d, expected %0d", in_flight[6],
                         expected.word, expected.shift, expected.narrow, round_value, expected.value));
        end
        if (expected.saturated) saturations++;
        checked++;
      end
    end

    if (++cycle > longint'(WATCHDOG_CYCLES)) begin
      fail("watchdog expired");
      $error("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================
  task automatic idle();
    @(negedge clk);
    issued_case = -1;
    issue = 1'b0;
    acc_mode = ACC_HOLD;
    a_source = A_DATA;
    b_source = B_ONE;
    b_slot = '0;
    round_select = 1'b0;
    round_enable = 1'b0;
    tree_enable = 1'b0;
    capture = 1'b0;
    capture_data = 1'b0;
    data_bus = 18'($urandom);
    bus_round_acc = 2'($urandom);
    bus_round_shift = 6'($urandom);
    bus_round_narrow = 1'($urandom);
    bus_write_slot = 7'($urandom);
  endtask

  task automatic capture_word(input int slot, input logic signed [17:0] value);
    idle();
    capture = 1'b1;
    capture_data = 1'b1;
    capture_slot = 7'(slot);
    data_bus = value;
  endtask

  task automatic set_round(input int index, input logic [1:0] slot);
    issued_case = index;
    round_select = 1'b1;
    round_enable = 1'b1;
    tree_enable = 1'b1;
    bus_round_acc = slot;
    bus_round_shift = cases[index].shift;
    bus_round_narrow = cases[index].narrow;
  endtask

  // The word is base 2^30 + middle 2^13 + low, with the base from the lane
  // file, shifted by the base instruction's own round shift, the middle as a
  // product with a file word of 2^13 and the low part as a product with one.
  // The base is read through port a two cycles after its instruction, or
  // through port b when the add then on the bus reads port a.
  task automatic run_case(input int index);
    logic signed [47:0] word;
    logic signed [17:0] base;
    logic signed [47:0] rest;
    logic signed [17:0] middle;
    logic signed [17:0] low;
    logic [1:0]         slot;
    bit                 add_first;
    bit                 merged;
    bit                 middle_on_a;

    word = cases[index].word;
    base = 18'(word >>> BASE_SHIFT);
    rest = word - (48'(base) <<< BASE_SHIFT);
    middle = 18'(rest >>> MIDDLE_SHIFT);
    low = 18'(rest & 48'h1FFF);
    slot = 2'($urandom);
    add_first = $urandom_range(0, 1) == 1;
    merged = $urandom_range(0, 1) == 1;
    middle_on_a = $urandom_range(0, 1) == 1;

    capture_word(BASE_SLOT, base);

    idle();
    issue = 1'b1;
    acc_mode = ACC_BASE;
    acc_slot = slot;
    a_source = A_DATA;
    b_source = B_ONE;
    data_bus = low;
    bus_round_shift = 6'(BASE_SHIFT);
    bus_write_slot = 7'(BASE_SLOT);

    if (!add_first) idle();

    idle();
    issue = 1'b1;
    acc_mode = ACC_ADD;
    acc_slot = slot;
    data_bus = middle;
    if (middle_on_a) begin
      a_source = A_FILE;
      a_slot = 7'(SCALE_SLOT);
      b_source = B_DATA;
    end else begin
      a_source = A_DATA;
      b_source = B_FILE;
      b_slot = 7'(SCALE_SLOT);
    end
    if (merged) begin
      set_round(index, slot);
    end else begin
      repeat ($urandom_range(1, 3)) idle();
      set_round(index, slot);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  function automatic void add_case(logic signed [47:0] word, int shift, bit narrow);
    if (case_count < CASES) begin
      cases[case_count] = reference(word, shift, narrow);
      case_count++;
    end
  endfunction

  function automatic logic [47:0] random_word();
    return 48'({$urandom, $urandom});
  endfunction

  // Random bits below bit (top), with bit (top) and above clear
  function automatic logic [47:0] random_below(int top);
    return random_word() & ((48'd1 << top) - 48'd1);
  endfunction

  // Negative words whose ones' complement is exactly 43 bits long, with the
  // 17-bit window at the shift all ones and the round bit set. Rounding up
  // then meets saturation at the bottom of the wide format. Neighbours that
  // change one condition each follow.
  function automatic void add_boundary_cases();
    logic [47:0] complement;

    for (int shift = 1; shift <= 26; shift++) begin
      for (int variant = 0; variant < 8; variant++) begin
        complement = (48'd1 << 42) | random_below(shift - 1);
        if (variant[0] && shift + 17 < 42) complement[shift + 17] = 1'b1;
        if (variant[1] && shift + 18 < 42) complement[shift + 18] = 1'b1;
        add_case(~complement, shift, 1'b0);
        add_case(~complement, shift, 1'b1);
      end

      // Round bit clear
      complement = (48'd1 << 42) | (48'd1 << (shift - 1));
      add_case(~complement, shift, 1'b0);

      // One zero in the window
      complement = (48'd1 << 42) | (48'd1 << (shift + $urandom_range(0, 16)));
      add_case(~complement, shift, 1'b0);

      // Complement one bit shorter and one longer
      add_case(~((48'd1 << 41) | random_below(shift - 1)), shift, 1'b0);
      add_case(~((48'd1 << 43) | random_below(shift - 1)), shift, 1'b0);
    end
  endfunction

  // A word that the accumulator can hold, else nothing
  function automatic void add_held(logic signed [71:0] word, int shift, bit narrow);
    if (word <= 72'sh7FFF_FFFF_FFFF && word >= -72'sh8000_0000_0000) begin
      add_case(48'(word), shift, narrow);
    end
  endfunction

  // At every shift in both formats: zero, one, the accumulator's extremes,
  // words at and beside half a unit above small quotients of either parity,
  // and words around the largest and smallest results of the format
  function automatic void add_shift_cases();
    logic signed [71:0] unit;
    logic signed [71:0] half;
    logic signed [71:0] top;
    logic signed [71:0] bottom;
    logic signed [71:0] extremes [7];

    extremes = '{72'sd0, 72'sd1, -72'sd1, 72'sh7FFF_FFFF_FFFF, 72'sh7FFF_FFFF_FFFE,
                 -72'sh8000_0000_0000, -72'sh7FFF_FFFF_FFFF};

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int format = 0; format < 2; format++) begin
        unit = 72'sd1 <<< shift;
        half = unit >>> 1;
        top = format == 1 ? 72'sd65535 : 72'sd131071;
        bottom = -top - 72'sd1;

        foreach (extremes[i]) add_held(extremes[i], shift, format == 1);

        for (int quotient = -3; quotient <= 2; quotient++) begin
          for (int step = -1; step <= 1; step++) begin
            add_held(quotient * unit + half + step, shift, format == 1);
          end
        end

        for (int step = -1; step <= 1; step++) begin
          add_held(top * unit + half + step, shift, format == 1);
          add_held(bottom * unit - half + step, shift, format == 1);
          add_held((top + 1) * unit + step, shift, format == 1);
          add_held((bottom - 1) * unit + step, shift, format == 1);
        end

        for (int draw = 0; draw < RANDOM_PER_SHIFT; draw++) begin
          add_held(72'($signed(random_word())), shift, format == 1);
        end
      end
    end
  endfunction

  // Words of every length, at shifts that put their top bits around the
  // window, with ties and all-ones windows now and then
  function automatic void add_random_cases();
    logic signed [47:0] word;
    int                 length;
    int                 shift;
    bit                 narrow;

    while (case_count < CASES) begin
      narrow = $urandom_range(0, 1) == 1;
      length = $urandom_range(0, 47);
      word = length < 47 ? random_below(length) : random_word();
      case ($urandom_range(0, 3))
        0:       shift = $urandom_range(0, SHIFTS - 1);
        default: shift = length - 16 - int'(!narrow) + $urandom_range(0, 4) - 2;
      endcase
      if (shift < 0) shift = 0;
      if ($urandom_range(0, 3) == 0 && shift > 0 && shift <= 47) begin
        word[shift - 1] = 1'b1;
        if (shift > 1) word = word & ~((48'sd1 <<< (shift - 1)) - 48'sd1);
      end
      if ($urandom_range(0, 3) == 0 && shift <= 30) begin
        word = word | (48'sd131071 <<< shift);
      end
      case ($urandom_range(0, 2))
        1:       word = ~word;
        2:       word = -word;
        default: ;
      endcase
      add_case(word, shift, narrow);
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : run_sequence
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));

    add_shift_cases();
    shift_cases = case_count;
    add_boundary_cases();
    add_random_cases();
    $display("lane round path: %0d cases, %0d of them drawn at every shift from 0 to %0d in both formats, seed %0d, clk period %0.3f ns",
             case_count, shift_cases, SHIFTS - 1, seed, period_ns);

    repeat (4) idle();
    @(negedge clk);
    rst = 1'b0;

    capture_word(SCALE_SLOT, 18'sd1 <<< MIDDLE_SHIFT);
    for (int index = 0; index < case_count; index++) begin
      run_case(index);
    end
    repeat (8) idle();
    @(negedge clk);

    $display("lane round path: %0d cases checked, %0d of them saturated", checked, saturations);
    if (wrong > 0) begin
      $display("lane round path: %0d results wrong, at shifts %0d to %0d", wrong, wrong_low, wrong_high);
    end
    if (checked != case_count) fail($sformatf("%0d of %0d cases checked", checked, case_count));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
