// Route compute for a word entering one router port, done before the word is buffered.
module pe_router_route #(
  parameter int PORT = 0              // 0 N, 1 E, 2 S, 3 W, 4 local
) (
  input  logic [2:0]  coord_x,
  input  logic [2:0]  coord_y,
  input  logic [5:0]  ack_target,     // data[7:2] of the word
  input  logic [7:0]  tag,
  output logic [7:0]  tag_out,        // broadcast orientation written at the entry router
  output logic [6:0]  route           // N, E, S, W, eject, ack, stream
);

  localparam int N = 0;
  localparam int E = 1;
  localparam int S = 2;
  localparam int W = 3;
  localparam int EJECT = 4;
  localparam int ACK = 5;
  localparam int STREAM = 6;

  logic [2:0] tag_x;
  logic [2:0] tag_y;
  logic       engine;
  logic       channel_word;
  logic       ack_word;
  logic       broadcast;
  logic [2:0] channel;
  logic [2:0] target_x;
  logic [2:0] target_y;
  logic [6:0] final_port;
  logic [6:0] unicast;
  logic       entry_v;
  logic       entry_h;
  logic       orient;
  logic [6:0] tree;

  // DECODE
  assign tag_x = tag[7:5];
  assign tag_y = tag[4:2];
  assign engine = !tag_x[2] || !tag_y[2];
  assign channel_word = !engine && (tag_x[2:1] == 2'b10);
  assign ack_word = !engine && (tag_x == 3'd6);
  assign broadcast = !engine && (tag_x == 3'd7);
  assign channel = {tag_x[0], tag_y[1:0]};

  // TARGET ENGINE
  // Channels 0 to 3 leave east from (3, 4 + c), channels 4 to 7 north from (c, 3).
  always_comb begin
    if (ack_word) begin
      target_x = ack_target[5:3];
      target_y = ack_target[2:0];
      final_port = 7'(1) << ACK;
    end else if (channel_word && !channel[2]) begin
      target_x = 3'd3;
      target_y = {1'b1, channel[1:0]};
      final_port = 7'(1) << E;
    end else if (channel_word) begin
      target_x = channel;
      target_y = 3'd3;
      final_port = 7'(1) << N;
    end else begin
      target_x = tag_x;
      target_y = tag_y;
      final_port = 7'(1) << EJECT;
    end
  end

  // NEGATIVE-FIRST STEP
  always_comb begin
    unicast = '0;
    if (target_x < coord_x) begin
      unicast[W] = 1'b1;
    end else if (target_y < coord_y) begin
      unicast[S] = 1'b1;
    end else if (target_x > coord_x) begin
      unicast[E] = 1'b1;
    end else if (target_y > coord_y) begin
      unicast[N] = 1'b1;
    end else begin
      unicast = final_port;
    end
  end

  // BROADCAST TREE
  assign entry_v = (PORT == E) && (coord_x == 3'd3) && coord_y[2];
  assign entry_h = (PORT == N) && (coord_y == 3'd3) && coord_x[2];
  assign orient = entry_h || (!entry_v && tag[0]);

  always_comb begin
    tree = '0;
    tree[STREAM] = 1'b1;
    if (!orient) begin
      if (coord_x == 3'd3) begin
        tree[N] = (coord_y != 3'd7);
        tree[S] = (coord_y != 3'd0);
        tree[W] = 1'b1;
        tree[E] = !coord_y[2];
      end else if (coord_x < 3'd3) begin
        tree[W] = (coord_x != 3'd0);
      end else begin
        tree[E] = (coord_x != 3'd7);
      end
    end else begin
      if (coord_y == 3'd3) begin
        tree[W] = (coord_x != 3'd0);
        tree[E] = (coord_x != 3'd7);
        tree[S] = 1'b1;
        tree[N] = !coord_x[2];
      end else if (coord_y < 3'd3) begin
        tree[S] = (coord_y != 3'd0);
      end else begin
        tree[N] = (coord_y != 3'd7);
      end
    end

    // A word is never sent back where it came from. A broadcast word from the engine
    // itself goes to its own stream buffer only.
    if (PORT < 4) begin
      tree[PORT] = 1'b0;
    end else begin
      tree = 7'(1) << STREAM;
    end
  end

  assign route = broadcast ? tree : unicast;
  assign tag_out = broadcast ? {tag[7:1], orient} : tag;

endmodule
