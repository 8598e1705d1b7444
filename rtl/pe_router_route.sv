// Route compute for a word entering one router port, done before the word is buffered.
module pe_router_route #(
  parameter int PORT = 0              // 0 N, 1 E, 2 S, 3 W, 4 local
) (
  input  logic [2:0]  coord_x,
  input  logic [2:0]  coord_y,
  input  logic        stream_enable,
  input  logic [5:0]  ack_target,     // data[7:2] of the word
  input  logic [7:0]  tag,
  output logic [6:0]  route           // N, E, S, W, eject, ack, stream
);

  localparam int N = 0;
  localparam int E = 1;
  localparam int S = 2;
  localparam int W = 3;
  localparam int LOCAL = 4;
  localparam int EJECT = 4;
  localparam int ACK = 5;
  localparam int STREAM = 6;

  logic [2:0] tag_x;
  logic [2:0] tag_y;
  logic       engine;
  logic       ack_word;
  logic       broadcast;
  logic       east_channel;
  logic [2:0] target_x;
  logic [2:0] target_y;
  logic [6:0] final_port;
  logic [6:0] unicast;
  logic       on_tree;
  logic [6:0] tree;

  // DECODE
  assign tag_x = tag[7:5];
  assign tag_y = tag[4:2];
  assign engine = !tag_x[2] || !tag_y[2];
  assign ack_word = !engine && (tag_x == 3'd7) && (tag_y != 3'd7);
  assign broadcast = !engine && (tag_x == 3'd7) && (tag_y == 3'd7);
  assign east_channel = (tag_x == 3'd4);

  // TARGET ENGINE
  // Channel y - 4 leaves east from (3, y), channel y of codes 5 and 6 north from (y, 3).
  always_comb begin
    if (engine) begin
      target_x = tag_x;
      target_y = tag_y;
      final_port = 7'(1) << EJECT;
    end else if (ack_word) begin
      target_x = ack_target[5:3];
      target_y = ack_target[2:0];
      final_port = 7'(1) << ACK;
    end else if (east_channel) begin
      target_x = 3'd3;
      target_y = tag_y;
      final_port = 7'(1) << E;
    end else begin
      target_x = tag_y;
      target_y = 3'd3;
      final_port = 7'(1) << N;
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
  // The tree enters at (7, 3) from the notch, runs west along row 3 and from there down
  // every column and up columns 0 to 3. A broadcast word that reaches a router through any
  // other port gets an empty route and is dropped there.
  always_comb begin
    case (PORT)
      N: on_tree = (coord_y < 3'd3) || ((coord_y == 3'd3) && (coord_x == 3'd7));
      E: on_tree = (coord_y == 3'd3) && (coord_x != 3'd7);
      S: on_tree = (coord_y > 3'd3);
      default: on_tree = 1'b0;
    endcase
  end

  always_comb begin
    tree = '0;
    if (PORT == LOCAL) begin
      tree[STREAM] = stream_enable;
    end else if (on_tree) begin
      tree[STREAM] = stream_enable;
      if (coord_y == 3'd3) begin
        tree[W] = (coord_x != 3'd0);
        tree[S] = 1'b1;
        tree[N] = !coord_x[2];
      end else if (coord_y < 3'd3) begin
        tree[S] = (coord_y != 3'd0);
      end else begin
        tree[N] = (coord_y != 3'd7);
      end
    end
  end

  assign route = broadcast ? tree : unicast;

endmodule
