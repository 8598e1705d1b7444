// Adds a cluster member index to the destination of an injected word.
module pe_member_offset (
  input  logic [1:0]  member_index,
  input  logic [7:0]  tag_in,
  input  logic [15:0] data_in,
  output logic [7:0]  tag_out,
  output logic [15:0] data_out
);

  logic [2:0] x;
  logic [2:0] y;
  logic       engine_class;
  logic       channel_class;
  logic       ack_class;

  assign x = tag_in[7:5];
  assign y = tag_in[4:2];
  assign engine_class = !x[2] || !y[2];
  assign channel_class = !engine_class && (x != 3'd7);
  assign ack_class = !engine_class && (x == 3'd7) && (y != 3'd7);

  always_comb begin
    tag_out = tag_in;
    data_out = data_in;
    if (engine_class) begin
      tag_out[7:5] = x + 3'(member_index[0]);
      tag_out[4:2] = y + 3'(member_index[1]);
    end else if (channel_class) begin
      tag_out[1:0] = tag_in[1:0] + member_index;
    end else if (ack_class) begin
      data_out[7:5] = data_in[7:5] + 3'(member_index[0]);
      data_out[4:2] = data_in[4:2] + 3'(member_index[1]);
    end
  end

endmodule
