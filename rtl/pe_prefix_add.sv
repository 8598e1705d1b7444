// Parallel-prefix adder (Kogge-Stone) for loops that a ripple chain cannot close in one cycle.
module pe_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  // BIT GENERATE AND PROPAGATE
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;
  assign half_sum = a ^ b;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int DISTANCE = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
      if (bit_index >= DISTANCE) begin : gen_combine
        assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index]
            | (propagate_bits[level][bit_index] & generate_bits[level][bit_index - DISTANCE]);
        assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index]
            & propagate_bits[level][bit_index - DISTANCE];
      end else begin : gen_pass
        assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  // SUM
  assign carry = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = half_sum ^ carry;

endmodule
