// Function unit of one engine: ALU, INT8 multiply-accumulate and BF16 multiply with FP32 accumulate.
module pe_fu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [3:0]  issue_op,
  input  logic [15:0] issue_a,
  input  logic [15:0] issue_b,
  input  logic        issue_drain,
  input  logic        issue_route,
  input  logic [7:0]  issue_dst,
  input  logic [1:0]  issue_node,
  input  logic [4:0]  out_shift,
  input  logic        hold,             // every register keeps its value
  output logic        issue_ready,
  output logic        wb_valid,
  output logic [15:0] wb_data,
  output logic        wb_route,
  output logic [7:0]  wb_dst,
  output logic [1:0]  wb_node,
  output logic [3:0]  node_busy
);

  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_SUB = 4'd2;
  localparam logic [3:0] OP_SHL = 4'd3;
  localparam logic [3:0] OP_SHR = 4'd4;
  localparam logic [3:0] OP_LT = 4'd5;
  localparam logic [3:0] OP_MAX = 4'd6;
  localparam logic [3:0] OP_MAC8 = 4'd7;
  localparam logic [3:0] OP_MACBF = 4'd8;

  localparam logic [31:0] FP32_NAN = 32'h7FC00000;

  // HOLD
  // While a routed result waits at W for a queue entry, no register moves.
  // The issue stage stops too, so every distance between stages, and with it
  // the held register's forecast, stays as it was.
  logic advance;

  assign advance = !hold;

  // X1 REGISTERS
  logic        x1_clk;
  logic        x1_valid;
  logic [3:0]  x1_op;
  logic [15:0] x1_a;
  logic [15:0] x1_b;
  logic        x1_drain;
  logic        x1_route;
  logic [7:0]  x1_dst;
  logic [1:0]  x1_node;

  pe_clock_gate u_x1_gate (
    .clk     (clk),
    .en      (issue_valid),
    .scan_en (scan_en),
    .gclk    (x1_clk)
  );

  // Opcodes outside 1 to 8 do nothing here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
    end else if (advance) begin
      x1_valid <= issue_valid && (issue_op != 4'd0) && (issue_op <= OP_MACBF);
    end
  end

  always_ff @(posedge x1_clk) begin
    x1_op <= issue_op;
    x1_a <= issue_a;
    x1_b <= issue_b;
    x1_drain <= issue_drain;
    x1_route <= issue_route;
    x1_dst <= issue_dst;
    x1_node <= issue_node;
  end

  // X1 DECODE
  logic x1_alu;
  logic x1_mac8;
  logic x1_macbf;
  logic x1_result;                      // result leaves at W five cycles after issue

  assign x1_alu = (x1_op >= OP_ADD) && (x1_op <= OP_MAX);
  assign x1_mac8 = (x1_op == OP_MAC8);
  assign x1_macbf = (x1_op == OP_MACBF);
  assign x1_result = x1_valid && (x1_alu || (x1_mac8 && x1_drain));

  // X1 ALU
  logic [15:0] alu_sum;
  logic [16:0] alu_difference;
  logic        alu_less;
  logic [15:0] alu_result;

  assign alu_sum = x1_a + x1_b;
  assign alu_difference = {x1_a[15], x1_a} - {x1_b[15], x1_b};
  assign alu_less = alu_difference[16];

  always_comb begin
    case (x1_op)
      OP_ADD: alu_result = alu_sum;
      OP_SUB: alu_result = alu_difference[15:0];
      OP_SHL: alu_result = x1_a << x1_b[3:0];
      OP_SHR: alu_result = $signed(x1_a) >>> x1_b[3:0];
      OP_LT: alu_result = {15'd0, alu_less};
      default: alu_result = alu_less ? x1_b : x1_a;
    endcase
  end

  // X1 MULTIPLIER
  // One signed 9 x 9 array serves both formats: INT8 operands are sign
  // extended, BF16 significands get their hidden one and a zero sign bit.
  logic [8:0]  multiplicand;
  logic [8:0]  multiplier;
  logic [17:0] product;

  assign multiplicand = x1_macbf ? {2'b01, x1_a[6:0]} : {x1_a[7], x1_a[7:0]};
  assign multiplier = x1_macbf ? {2'b01, x1_b[6:0]} : {x1_b[7], x1_b[7:0]};
  assign product = $signed(multiplicand) * $signed(multiplier);

  // X1 BF16 PRODUCT
  logic       a_zero;
  logic       b_zero;
  logic       a_top;
  logic       b_top;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;
  logic       product_sign;
  logic [9:0] exponent_sum;
  logic [9:0] exponent_carry;
  logic       over_sum;
  logic       over_carry;
  logic       under_sum;
  logic       under_carry;
  logic       product_high;
  logic       product_over;
  logic       product_under;
  logic [7:0] product_exponent;
  logic [14:0] product_fraction;
  logic [31:0] product_word;

  assign a_zero = (x1_a[14:7] == 8'd0);
  assign b_zero = (x1_b[14:7] == 8'd0);
  assign a_top = &x1_a[14:7];
  assign b_top = &x1_b[14:7];
  assign a_inf = a_top && (x1_a[6:0] == 7'd0);
  assign b_inf = b_top && (x1_b[6:0] == 7'd0);
  assign a_nan = a_top && (x1_a[6:0] != 7'd0);
  assign b_nan = b_top && (x1_b[6:0] != 7'd0);
  assign product_sign = x1_a[15] ^ x1_b[15];

  // Both exponents and their range checks are ready before the product's
  // top bit selects one.
  assign exponent_sum = {2'b00, x1_a[14:7]} + {2'b00, x1_b[14:7]} - 10'd127;
  assign exponent_carry = {2'b00, x1_a[14:7]} + {2'b00, x1_b[14:7]} - 10'd126;
  assign over_sum = !exponent_sum[9] && (exponent_sum[8:0] >= 9'd255);
  assign over_carry = !exponent_carry[9] && (exponent_carry[8:0] >= 9'd255);
  assign under_sum = exponent_sum[9] || (exponent_sum == 10'd0);
  assign under_carry = exponent_carry[9] || (exponent_carry == 10'd0);

  assign product_high = product[15];
  assign product_over = product_high ? over_carry : over_sum;
  assign product_under = product_high ? under_carry : under_sum;
  assign product_exponent = product_high ? exponent_carry[7:0] : exponent_sum[7:0];
  assign product_fraction = product_high ? product[14:0] : {product[13:0], 1'b0};

  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) begin
      product_word = FP32_NAN;
    end else if (a_inf || b_inf) begin
      product_word = {product_sign, 8'hFF, 23'd0};
    end else if (a_zero || b_zero || product_under) begin
      product_word = {product_sign, 31'd0};
    end else if (product_over) begin
      product_word = {product_sign, 8'hFF, 23'd0};
    end else begin
      product_word = {product_sign, product_exponent, product_fraction, 8'd0};
    end
  end

  // BF16 PARTIAL-SUM ROTATION
  // A MACBF repeat adds into partial sum (count mod 3). The first three
  // repeats after a drain add to +0 instead of reading their partial sum,
  // so the old sums stay in place for the drain adder while the next dot
  // product starts.
  logic [1:0] bf_count;                 // repeats since the last drain, held at 3
  logic [1:0] bf_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_count <= 2'd0;
      bf_slot <= 2'd0;
    end else if (advance && x1_valid && x1_macbf) begin
      if (x1_drain) begin
        bf_count <= 2'd0;
        bf_slot <= 2'd0;
      end else begin
        bf_count <= (bf_count == 2'd3) ? 2'd3 : bf_count + 2'd1;
        bf_slot <= (bf_slot == 2'd2) ? 2'd0 : bf_slot + 2'd1;
      end
    end
  end

  // X2 REGISTERS
  logic        x2_clk;
  logic        x2_valid;
  logic        x2_alu;
  logic        x2_mac8;
  logic        x2_macbf;
  logic        x2_drain;
  logic        x2_route;
  logic [7:0]  x2_dst;
  logic [1:0]  x2_node;
  logic [31:0] x2_data;
  logic [2:0]  x2_select;               // partial sum read by the accumulate, none for +0
  logic [1:0]  x2_slot;
  logic [1:0]  x2_count;

  pe_clock_gate u_x2_gate (
    .clk     (clk),
    .en      (advance && x1_valid),
    .scan_en (scan_en),
    .gclk    (x2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
    end else if (advance) begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge x2_clk) begin
    x2_alu <= x1_alu;
    x2_mac8 <= x1_mac8;
    x2_macbf <= x1_macbf;
    x2_drain <= x1_drain;
    x2_route <= x1_route;
    x2_dst <= x1_dst;
    x2_node <= x1_node;
    if (x1_macbf) begin
      x2_data <= product_word;
    end else if (x1_mac8) begin
      x2_data <= {{14{product[17]}}, product};
    end else begin
      x2_data <= {16'd0, alu_result};
    end
    x2_select[0] <= (bf_count == 2'd3) && (bf_slot == 2'd0);
    x2_select[1] <= (bf_count == 2'd3) && (bf_slot == 2'd1);
    x2_select[2] <= (bf_count == 2'd3) && (bf_slot == 2'd2);
    x2_slot <= bf_slot;
    x2_count <= bf_count;
  end

  logic x2_result;
  logic x2_onward;                      // still has work after X2

  assign x2_result = x2_valid && (x2_alu || (x2_mac8 && x2_drain));
  assign x2_onward = x2_valid && (x2_alu || x2_macbf || (x2_mac8 && x2_drain));

  // X2 INT8 ACCUMULATE
  logic        acc_clk;
  logic [31:0] acc;
  logic [31:0] acc_sum;

  // A ripple chain from synthesis missed the loop by a few ps at placement.
  pe_prefix_add #(
    .WIDTH (32)
  ) u_acc_add (
    .a   (acc),
    .b   (x2_data),
    .sum (acc_sum)
  );

  pe_clock_gate u_acc_gate (
    .clk     (clk),
    .en      ((advance && x2_valid && x2_mac8) || !rst_n),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n || x2_drain) begin
      acc <= 32'd0;
    end else begin
      acc <= acc_sum;
    end
  end

  // PARTIAL SUMS
  logic [31:0] partial_0;
  logic [31:0] partial_1;
  logic [31:0] partial_2;
  logic [31:0] accumulate_in;

  assign accumulate_in = ({32{x2_select[0]}} & partial_0)
                       | ({32{x2_select[1]}} & partial_1)
                       | ({32{x2_select[2]}} & partial_2);

  // X2 TO X4 ACCUMULATE LOOP
  logic        x3_valid;
  logic        x3_macbf;
  logic        x4_valid;
  logic        x4_macbf;
  logic [31:0] accumulate_out;

  pe_fp32_add u_accumulate (
    .clk         (clk),
    .scan_en     (scan_en),
    .align_valid (advance && x2_valid && x2_macbf),
    .add_valid   (advance && x3_valid && x3_macbf),
    .a           (accumulate_in),
    .b           (x2_data),
    .sum         (accumulate_out)
  );

  // X3 REGISTERS
  logic        x3_clk;
  logic        x3_int_clk;
  logic        x3_alu;
  logic        x3_mac8;
  logic        x3_drain;
  logic        x3_route;
  logic [7:0]  x3_dst;
  logic [1:0]  x3_node;
  logic [1:0]  x3_slot;
  logic [1:0]  x3_count;
  logic [31:0] x3_int;

  pe_clock_gate u_x3_gate (
    .clk     (clk),
    .en      (advance && x2_onward),
    .scan_en (scan_en),
    .gclk    (x3_clk)
  );

  pe_clock_gate u_x3_int_gate (
    .clk     (clk),
    .en      (advance && x2_result),
    .scan_en (scan_en),
    .gclk    (x3_int_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
    end else if (advance) begin
      x3_valid <= x2_onward;
    end
  end

  always_ff @(posedge x3_clk) begin
    x3_alu <= x2_alu;
    x3_mac8 <= x2_mac8;
    x3_macbf <= x2_macbf;
    x3_drain <= x2_drain;
    x3_route <= x2_route;
    x3_dst <= x2_dst;
    x3_node <= x2_node;
    x3_slot <= x2_slot;
    x3_count <= x2_count;
  end

  always_ff @(posedge x3_int_clk) begin
    x3_int <= x2_mac8 ? acc_sum : x2_data;
  end

  logic x3_result;

  assign x3_result = x3_valid && (x3_alu || x3_mac8);

  // X3 INT8 DRAIN SHIFT AND SATURATE
  logic [31:0] drain_shifted;
  logic [15:0] drain_saturated;

  assign drain_shifted = $signed(x3_int) >>> out_shift;

  always_comb begin
    if (!drain_shifted[31] && (drain_shifted[30:15] != 16'h0000)) begin
      drain_saturated = 16'h7FFF;
    end else if (drain_shifted[31] && (drain_shifted[30:15] != 16'hFFFF)) begin
      drain_saturated = 16'h8000;
    end else begin
      drain_saturated = drain_shifted[15:0];
    end
  end

  // X4 REGISTERS
  logic        x4_clk;
  logic        x4_int_clk;
  logic        x4_alu;
  logic        x4_mac8;
  logic        x4_drain;
  logic        x4_route;
  logic [7:0]  x4_dst;
  logic [1:0]  x4_node;
  logic [1:0]  x4_slot;
  logic [1:0]  x4_count;
  logic [15:0] x4_int;

  pe_clock_gate u_x4_gate (
    .clk     (clk),
    .en      (advance && x3_valid),
    .scan_en (scan_en),
    .gclk    (x4_clk)
  );

  pe_clock_gate u_x4_int_gate (
    .clk     (clk),
    .en      (advance && x3_result),
    .scan_en (scan_en),
    .gclk    (x4_int_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x4_valid <= 1'b0;
    end else if (advance) begin
      x4_valid <= x3_valid;
    end
  end

  always_ff @(posedge x4_clk) begin
    x4_alu <= x3_alu;
    x4_mac8 <= x3_mac8;
    x4_macbf <= x3_macbf;
    x4_drain <= x3_drain;
    x4_route <= x3_route;
    x4_dst <= x3_dst;
    x4_node <= x3_node;
    x4_slot <= x3_slot;
    x4_count <= x3_count;
  end

  always_ff @(posedge x4_int_clk) begin
    x4_int <= x3_mac8 ? drain_saturated : x3_int[15:0];
  end

  logic x4_result;
  logic x4_bf_drain;

  assign x4_result = x4_valid && (x4_alu || x4_mac8);
  assign x4_bf_drain = x4_valid && x4_macbf && x4_drain;

  // X4 PARTIAL-SUM WRITE
  logic partial_0_clk;
  logic partial_1_clk;
  logic partial_2_clk;

  pe_clock_gate u_partial_0_gate (
    .clk     (clk),
    .en      (advance && x4_valid && x4_macbf && (x4_slot == 2'd0)),
    .scan_en (scan_en),
    .gclk    (partial_0_clk)
  );

  pe_clock_gate u_partial_1_gate (
    .clk     (clk),
    .en      (advance && x4_valid && x4_macbf && (x4_slot == 2'd1)),
    .scan_en (scan_en),
    .gclk    (partial_1_clk)
  );

  pe_clock_gate u_partial_2_gate (
    .clk     (clk),
    .en      (advance && x4_valid && x4_macbf && (x4_slot == 2'd2)),
    .scan_en (scan_en),
    .gclk    (partial_2_clk)
  );

  always_ff @(posedge partial_0_clk) begin
    partial_0 <= accumulate_out;
  end

  always_ff @(posedge partial_1_clk) begin
    partial_1 <= accumulate_out;
  end

  always_ff @(posedge partial_2_clk) begin
    partial_2 <= accumulate_out;
  end

  // DRAIN PIPELINE CONTROL
  // D1 to D3 add p0 and p1, D4 to D6 add p2, D7 rounds to BF16. The
  // destinations move through one shift register, clocked while any
  // drain is on its way.
  logic [7:1]       drain_valid;
  logic             drain_clk;
  logic             second_clk;
  logic             word_clk;
  logic [7:1]       drain_route;
  logic [7:1][7:0]  drain_dst;
  logic [7:1][1:0]  drain_node;
  logic [3:1][1:0]  drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= '0;
    end else if (advance) begin
      drain_valid <= {drain_valid[6:1], x4_bf_drain};
    end
  end

  pe_clock_gate u_drain_gate (
    .clk     (clk),
    .en      (advance && (x4_bf_drain || (drain_valid[6:1] != 6'd0))),
    .scan_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_route <= {drain_route[6:1], x4_route};
    drain_dst <= {drain_dst[6:1], x4_dst};
    drain_node <= {drain_node[6:1], x4_node};
    drain_count <= {drain_count[2:1], x4_count};
  end

  pe_clock_gate u_second_gate (
    .clk     (clk),
    .en      (advance && drain_valid[3]),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  pe_clock_gate u_word_gate (
    .clk     (clk),
    .en      (advance && drain_valid[6]),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  // DRAIN ADDER
  // p0 and p1 are read in D1, before the next dot product overwrites
  // them, and p2 at the end of D3 for the same reason. A partial sum that
  // the dot product never reached is read as +0.
  logic [31:0] first_in;
  logic [31:0] first_sum;
  logic [31:0] second_a;
  logic [31:0] second_b;
  logic [31:0] drain_sum;
  logic [31:0] drain_word;

  assign first_in = (drain_count[1] != 2'd0) ? partial_1 : 32'd0;

  pe_fp32_add u_drain_first (
    .clk         (clk),
    .scan_en     (scan_en),
    .align_valid (advance && drain_valid[1]),
    .add_valid   (advance && drain_valid[2]),
    .a           (partial_0),
    .b           (first_in),
    .sum         (first_sum)
  );

  always_ff @(posedge second_clk) begin
    second_a <= first_sum;
    second_b <= drain_count[3][1] ? partial_2 : 32'd0;
  end

  pe_fp32_add u_drain_second (
    .clk         (clk),
    .scan_en     (scan_en),
    .align_valid (advance && drain_valid[4]),
    .add_valid   (advance && drain_valid[5]),
    .a           (second_a),
    .b           (second_b),
    .sum         (drain_sum)
  );

  always_ff @(posedge word_clk) begin
    drain_word <= drain_sum;
  end

  // D7 BF16 ROUND
  logic        bf_round_up;
  logic [15:0] bf_result;

  assign bf_round_up = drain_word[15] && ((drain_word[14:0] != 15'd0) || drain_word[16]);

  always_comb begin
    if (drain_word[30:23] == 8'hFF && drain_word[22:0] != 23'd0) begin
      bf_result = 16'h7FC0;
    end else begin
      bf_result = drain_word[31:16] + {15'd0, bf_round_up};
    end
  end

  // WRITEBACK AND HELD DRAIN RESULT
  // X4 results own their W slot. A drain result that meets one waits in
  // the held register for the next free slot.
  logic        held_clk;
  logic        held_valid;
  logic [15:0] held_data;
  logic        held_route;
  logic [7:0]  held_dst;
  logic [1:0]  held_node;
  logic        held_load;
  logic        wb_clk;
  logic        wb_load;

  assign held_load = drain_valid[7] && (x4_result || held_valid);
  assign wb_load = x4_result || held_valid || drain_valid[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else if (advance) begin
      held_valid <= x4_result ? (held_valid || drain_valid[7]) : (held_valid && drain_valid[7]);
      wb_valid <= wb_load;
    end
  end

  pe_clock_gate u_held_gate (
    .clk     (clk),
    .en      (advance && held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= bf_result;
    held_route <= drain_route[7];
    held_dst <= drain_dst[7];
    held_node <= drain_node[7];
  end

  pe_clock_gate u_wb_gate (
    .clk     (clk),
    .en      (advance && wb_load),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (x4_result) begin
      wb_data <= x4_int;
      wb_route <= x4_route;
      wb_dst <= x4_dst;
      wb_node <= x4_node;
    end else if (held_valid) begin
      wb_data <= held_data;
      wb_route <= held_route;
      wb_dst <= held_dst;
      wb_node <= held_node;
    end else begin
      wb_data <= bf_result;
      wb_route <= drain_route[7];
      wb_dst <= drain_dst[7];
      wb_node <= drain_node[7];
    end
  end

  // ISSUE READY
  // held_ahead[s] is the held register s cycles from now. An issue is
  // refused when the held register will be full in the cycle before the
  // issue reaches W, which leaves that W slot to the held result. The flag
  // is formed a cycle early and leaves a register.
  logic       issue_result;
  logic [5:0] held_ahead;
  logic [5:1] slot_result;
  logic [5:1] slot_drain;

  assign issue_result = issue_valid
                      && (((issue_op >= OP_ADD) && (issue_op <= OP_MAX)) || ((issue_op == OP_MAC8) && issue_drain));
  assign slot_result = {issue_result, x1_result, x2_result, x3_result, x4_result};
  assign slot_drain = {drain_valid[3], drain_valid[4], drain_valid[5], drain_valid[6], drain_valid[7]};
  assign held_ahead[0] = held_valid;

  for (genvar s = 1; s <= 5; s++) begin : g_held_ahead
    assign held_ahead[s] = slot_result[s] ? (held_ahead[s-1] || slot_drain[s]) : (held_ahead[s-1] && slot_drain[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b1;
    end else if (advance) begin
      issue_ready <= !held_ahead[5];
    end
  end

  // NODE BUSY
  // Registered from the places that operations occupy next cycle, so the
  // scheduler sees a register output.
  logic [3:0] busy_next;

  always_comb begin
    busy_next = '0;
    if (issue_valid && (issue_op != 4'd0) && (issue_op <= OP_MACBF)) begin
      busy_next[issue_node] = 1'b1;
    end
    if (x1_valid) begin
      busy_next[x1_node] = 1'b1;
    end
    if (x2_onward) begin
      busy_next[x2_node] = 1'b1;
    end
    if (x3_valid) begin
      busy_next[x3_node] = 1'b1;
    end
    if (x4_result || x4_bf_drain) begin
      busy_next[x4_node] = 1'b1;
    end
    for (int s = 1; s <= 7; s++) begin
      if (drain_valid[s]) begin
        busy_next[drain_node[s]] = 1'b1;
      end
    end
    if (held_valid) begin
      busy_next[held_node] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_busy <= '0;
    end else if (advance) begin
      node_busy <= busy_next;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // A tile's reset arrives through the chain a few cycles after power-up, and the state before
  // it is arbitrary, so the checks start at the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_issue_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) issue_valid |-> issue_ready);
  a_held_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(x4_result && held_valid && drain_valid[7]));
  a_hold_issue : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) hold |-> !issue_valid);
`endif

endmodule
