// Three-stage FP32 adder with round to nearest even and subnormals flushed to zero.
module pe_fp32_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        align_valid,      // operands present in the align stage
  input  logic        add_valid,        // the add stage holds an operation
  input  logic [31:0] a,                // align stage
  input  logic [31:0] b,
  output logic [31:0] sum               // round stage
);

  // ALIGN STAGE
  logic        a_zero;
  logic        b_zero;
  logic        a_top;
  logic        b_top;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  shift;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] small_significand;
  logic [26:0] small_wide;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        far;
  logic        sticky;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_top = &a[30:23];
  assign b_top = &b[30:23];
  assign a_nan = a_top && (a[22:0] != 23'd0);
  assign b_nan = b_top && (b[22:0] != 23'd0);
  assign a_inf = a_top && (a[22:0] == 23'd0);
  assign b_inf = b_top && (b[22:0] == 23'd0);

  // Subnormal inputs count as zero here, in the swap as well as in the sum.
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Both exponent differences are formed beside the magnitude compare.
  assign swap = (a_magnitude < b_magnitude);
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign shift = swap ? b_minus_a : a_minus_b;
  assign small_significand = swap ? a_significand : b_significand;

  // Alignment with guard, round and sticky
  assign small_wide = {small_significand, 3'b000};
  assign far = (shift[7:5] != 3'd0);
  assign small_shifted = small_wide >> shift[4:0];
  assign lost_mask = ~(27'h7FFFFFF << shift[4:0]);
  assign sticky = far ? (small_significand != 24'd0) : ((small_wide & lost_mask) != 27'd0);

  // ALIGN TO ADD REGISTERS
  logic        add_clk;
  logic [23:0] add_big;
  logic [26:0] add_small;
  logic        add_subtract;
  logic        add_sign;
  logic [7:0]  add_exponent;
  logic        add_nan;
  logic        add_inf;
  logic        add_both_zero;
  logic        add_special_sign;        // sign of an infinite or zero result

  pe_clock_gate u_add_gate (
    .clk     (clk),
    .en      (align_valid),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_big <= swap ? b_significand : a_significand;
    add_small <= far ? {26'd0, sticky} : {small_shifted[26:1], small_shifted[0] | sticky};
    add_subtract <= a[31] ^ b[31];
    add_sign <= swap ? b[31] : a[31];
    add_exponent <= swap ? b[30:23] : a[30:23];
    add_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    add_inf <= a_inf || b_inf;
    add_both_zero <= a_zero && b_zero;
    add_special_sign <= (a_inf || b_inf) ? (a_inf ? a[31] : b[31]) : (a[31] && b[31]);
  end

  // ADD STAGE
  logic [27:0] big_frame;
  logic [27:0] small_frame;
  logic [27:0] addend;
  logic [27:0] total;
  logic [27:0] propagate;
  logic [26:0] kill;
  logic [27:0] indicator;
  logic [4:0]  predicted_zeros;
  logic        cancel;
  logic [9:0]  exponent_estimate;

  assign big_frame = {1'b0, add_big, 3'b000};
  assign small_frame = {1'b0, add_small};
  assign addend = add_subtract ? ~small_frame : small_frame;
  assign total = big_frame + addend + {27'd0, add_subtract};

  // Leading-zero anticipation for big minus small, which is never negative.
  // The first set indicator bit is the leading one of the difference or the
  // bit above it, so the round stage may need one more left shift.
  assign propagate = big_frame ^ addend;
  assign kill = ~big_frame[26:0] & ~addend[26:0];
  assign indicator = ~propagate & ~{kill, 1'b0};
  assign cancel = add_subtract && (big_frame == small_frame);

  always_comb begin
    predicted_zeros = 5'd0;
    if (add_subtract) begin
      for (int i = 0; i <= 27; i++) begin
        if (indicator[i]) begin
          predicted_zeros = 5'(27 - i);
        end
      end
    end
  end

  assign exponent_estimate = {2'b00, add_exponent} + 10'd1 - {5'd0, predicted_zeros};

  // ADD TO ROUND REGISTERS
  logic        round_clk;
  logic [27:0] round_total;
  logic [4:0]  round_zeros;
  logic [9:0]  round_exponent;
  logic        round_sign;
  logic        round_cancel;
  logic        round_nan;
  logic        round_inf;
  logic        round_both_zero;
  logic        round_special_sign;

  pe_clock_gate u_round_gate (
    .clk     (clk),
    .en      (add_valid),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_total <= total;
    round_zeros <= predicted_zeros;
    round_exponent <= exponent_estimate;
    round_sign <= add_sign;
    round_cancel <= cancel;
    round_nan <= add_nan;
    round_inf <= add_inf;
    round_both_zero <= add_both_zero;
    round_special_sign <= add_special_sign;
  end

  // ROUND STAGE
  logic [27:0] shifted;
  logic        correct;
  logic [26:0] normal;
  logic        round_up;
  logic [22:0] fraction;
  logic        carry;
  logic [9:0]  exponent_low;
  logic [9:0]  exponent_high;
  logic        over_low;
  logic        over_mid;
  logic        over_high;
  logic        under_low;
  logic        under_mid;
  logic        under_high;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;
  logic        special;
  logic [31:0] special_word;

  assign shifted = round_total << round_zeros;
  assign correct = !shifted[27];
  assign normal = correct ? {shifted[25:0], 1'b0} : shifted[26:0];
  assign round_up = normal[3] && ((normal[2:0] != 3'd0) || normal[4]);

  // The hidden bit is set, so a carry out of the fraction means 2.0.
  assign {carry, fraction} = {1'b0, normal[26:4]} + {23'd0, round_up};

  // Exponent candidates and their range checks are formed beside the
  // shift, and the late correction and carry only select among them.
  assign exponent_low = round_exponent - 10'd1;
  assign exponent_high = round_exponent + 10'd1;
  assign over_low = !exponent_low[9] && (exponent_low[8:0] >= 9'd255);
  assign over_mid = !round_exponent[9] && (round_exponent[8:0] >= 9'd255);
  assign over_high = !exponent_high[9] && (exponent_high[8:0] >= 9'd255);
  assign under_low = exponent_low[9] || (exponent_low == 10'd0);
  assign under_mid = round_exponent[9] || (round_exponent == 10'd0);
  assign under_high = exponent_high[9] || (exponent_high == 10'd0);

  always_comb begin
    case ({correct, carry})
      2'b10: begin
        exponent = exponent_low[7:0];
        overflow = over_low;
        underflow = under_low;
      end
      2'b01: begin
        exponent = exponent_high[7:0];
        overflow = over_high;
        underflow = under_high;
      end
      default: begin
        exponent = round_exponent[7:0];
        overflow = over_mid;
        underflow = under_mid;
      end
    endcase
  end

  // Special results depend on registers alone.
  assign special = round_nan || round_inf || round_both_zero || round_cancel;

  always_comb begin
    if (round_nan) begin
      special_word = 32'h7FC00000;
    end else if (round_inf) begin
      special_word = {round_special_sign, 8'hFF, 23'd0};
    end else if (round_both_zero) begin
      special_word = {round_special_sign, 31'd0};
    end else begin
      special_word = 32'd0;
    end
  end

  always_comb begin
    if (special) begin
      sum = special_word;
    end else if (overflow) begin
      sum = {round_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum = {round_sign, 31'd0};
    end else begin
      sum = {round_sign, exponent, fraction};
    end
  end

endmodule
