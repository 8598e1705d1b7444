// 32-bit event counter that adds a small sum each cycle.
module pe_event_counter #(
  parameter int ADD_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [ADD_BITS-1:0] add,
  output logic [31:0]         count
);

  // The upper bits only ever step by one, so their increment is formed beside the low add and
  // chosen by its carry. That keeps the loop to one short add and one select.
  logic [8:0]  low_sum;
  logic [23:0] high_step;

  assign low_sum   = {1'b0, count[7:0]} + 9'(add);
  assign high_step = count[31:8] + 24'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= {low_sum[8] ? high_step : count[31:8], low_sum[7:0]};
    end
  end

endmodule
