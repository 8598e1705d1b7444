// Micro-router of one engine: four mesh ports, local inject and eject, one cycle a hop.
module pe_router #(
  // A credit spent in cycle t can be spent again in t + 6 on a tile edge link when the word
  // waits in the buffer: sender's output register, receiving tile's port register, buffer
  // head and pop, receiver's credit register, sending tile's credit port register, counter
  // update. Six data entries therefore keep the link at one word a cycle.
  parameter int BUF_DEPTH = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        coord_x,
  input  logic [2:0]        coord_y,
  input  logic              coord_valid,
  input  logic              stream_enable,
  input  logic [3:0]        in_valid,
  input  logic [3:0][15:0]  in_data,
  input  logic [3:0][7:0]   in_tag,
  output logic [3:0]        in_credit,
  output logic [3:0]        out_valid,
  output logic [3:0][15:0]  out_data,
  output logic [3:0][7:0]   out_tag,
  input  logic [3:0]        out_credit,
  input  logic              inj_valid,
  input  logic [15:0]       inj_data,
  input  logic [7:0]        inj_tag,
  output logic              inj_ready,
  output logic              ej_valid,
  output logic [15:0]       ej_data,
  output logic [1:0]        ej_ctx,
  input  logic              ej_ready,
  output logic              ack_valid,
  output logic [1:0]        ack_node,
  output logic              bc_valid,
  output logic [15:0]       bc_data,
  input  logic              bc_ready
);

  localparam int PORTS = 5;           // N, E, S, W, local
  localparam int OUTS = 7;            // N, E, S, W, eject, ack, stream
  localparam int LOCAL = 4;
  localparam int EJECT = 4;
  localparam int ACK = 5;
  localparam int STREAM = 6;
  localparam int CREDITS = BUF_DEPTH + 1;
  localparam int ACK_DEPTH = BUF_DEPTH + 1;
  localparam int INJECT_DEPTH = 2;
  localparam int DATA_WIDTH = 31;     // broadcast, stream, eject, W, S, E, N, tag, data
  localparam int ACK_WIDTH = 13;      // ack, W, S, E, N, target
  localparam int OWED = 3;
  localparam int IGNORE = 8;          // cycles out of reset before words and credits count
  localparam int SETTLE = 16;         // cycles out of reset before the initial credits
  localparam logic [7:0] ACK_TAG = {3'd7, 3'd4, 2'd0};

  // Lowest requester at or above the pointer, else the lowest.
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request,
                                                   input logic [PORTS-1:0] priority_mask);
    logic [PORTS-1:0] masked;
    masked = request & priority_mask;
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  // COORDINATES
  // A local copy keeps the chain node's wires out of the one-cycle hop.
  logic [2:0] coord_x_q;
  logic [2:0] coord_y_q;
  logic       coord_valid_q;

  always_ff @(posedge clk) begin
    coord_x_q <= coord_x;
    coord_y_q <= coord_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_valid_q <= 1'b0;
    end else begin
      coord_valid_q <= coord_valid;
    end
  end

  // RESET SETTLING
  // Words and credit pulses that arrive in the first IGNORE cycles out of reset are dropped,
  // because after a short reset they can still come from a neighbour that has not yet entered
  // its own. Neighbours leave reset up to 7 cycles apart, so the initial credits wait until
  // SETTLE, when the neighbour is sure to be counting them.
  logic [4:0] age_q;
  logic       live;
  logic       released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= '0;
    end else if (age_q != 5'(SETTLE)) begin
      age_q <= age_q + 1'b1;
    end
  end

  assign live = (age_q >= 5'(IGNORE));
  assign released = (age_q == 5'(SETTLE)) && coord_valid_q;

  // ARRIVALS
  logic [PORTS-1:0]             arrive;
  logic [PORTS-1:0][15:0]       arrive_data;
  logic [PORTS-1:0][7:0]        arrive_tag;
  logic [PORTS-1:0][6:0]        arrive_route;
  logic [PORTS-1:0]             arrive_ack;
  logic [PORTS-1:0]             arrive_broadcast;
  logic                         inject_ack;

  assign arrive[3:0] = in_valid & {4{live}};
  assign arrive_data[3:0] = in_data;
  assign arrive_tag[3:0] = in_tag;
  assign arrive[LOCAL] = inj_valid && inj_ready;
  assign arrive_data[LOCAL] = inj_data;
  assign arrive_tag[LOCAL] = inj_tag;

  assign inject_ack = arrive_ack[LOCAL];

  // HEADS
  logic [PORTS-1:0]                 data_push;
  logic [PORTS-1:0]                 data_pop;
  logic [PORTS-1:0]                 data_full;
  logic [PORTS-1:0]                 data_valid;
  logic [PORTS-1:0][DATA_WIDTH-1:0] data_head;
  logic [PORTS-1:0][6:0]            data_route;
  logic [PORTS-1:0]                 data_broadcast;
  logic [PORTS-1:0][7:0]            data_tag;
  logic [PORTS-1:0][15:0]           data_word;
  logic [PORTS-1:0]                 ack_push;
  logic [PORTS-1:0]                 ack_pop;
  logic [PORTS-1:0]                 ack_full;
  logic [PORTS-1:0]                 ack_head_valid;
  logic [PORTS-1:0][ACK_WIDTH-1:0]  ack_head;
  logic [PORTS-1:0][6:0]            ack_route;
  logic [PORTS-1:0][7:0]            ack_target;

  // INPUT LANES
  // Every input has a data lane and an acknowledgement lane, so an acknowledgement never
  // waits behind data words.
  for (genvar port = 0; port < PORTS; port++) begin : g_input
    pe_router_route #(
      .PORT (port)
    ) u_route (
      .coord_x       (coord_x_q),
      .coord_y       (coord_y_q),
      .stream_enable (stream_enable),
      .ack_target    (arrive_data[port][7:2]),
      .tag           (arrive_tag[port]),
      .route         (arrive_route[port])
    );

    assign arrive_ack[port] = (arrive_tag[port][7:5] == 3'd7) && arrive_tag[port][4] && (arrive_tag[port][4:2] != 3'd7);
    assign arrive_broadcast[port] = (arrive_tag[port][7:2] == 6'h3f);

    assign data_push[port] = arrive[port] && !arrive_ack[port];
    assign ack_push[port] = arrive[port] && arrive_ack[port];

    pe_link_buffer #(
      .DEPTH ((port == LOCAL) ? INJECT_DEPTH : BUF_DEPTH),
      .WIDTH (DATA_WIDTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (data_push[port]),
      .push_data  ({arrive_broadcast[port], arrive_route[port][STREAM], arrive_route[port][EJECT:0],
                    arrive_tag[port], arrive_data[port]}),
      .pop        (data_pop[port]),
      .head_valid (data_valid[port]),
      .head_data  (data_head[port]),
      .full       (data_full[port])
    );

    pe_link_buffer #(
      .DEPTH ((port == LOCAL) ? INJECT_DEPTH : ACK_DEPTH),
      .WIDTH (ACK_WIDTH)
    ) u_ack_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (ack_push[port]),
      .push_data  ({arrive_route[port][ACK], arrive_route[port][3:0], arrive_data[port][7:0]}),
      .pop        (ack_pop[port]),
      .head_valid (ack_head_valid[port]),
      .head_data  (ack_head[port]),
      .full       (ack_full[port])
    );

    assign data_broadcast[port] = data_head[port][30];
    assign data_route[port] = {data_head[port][29], 1'b0, data_head[port][28:24]};
    assign data_tag[port] = data_head[port][23:16];
    assign data_word[port] = data_head[port][15:0];
    assign ack_route[port] = {1'b0, ack_head[port][12], 1'b0, ack_head[port][11:8]};
    assign ack_target[port] = ack_head[port][7:0];
  end

  assign inj_ready = rst_n && coord_valid_q && (inject_ack ? !ack_full[LOCAL] : !data_full[LOCAL]);

  // OUTPUT ROOM
  // A data or broadcast word needs two credits and an acknowledgement one, so the last
  // credit of every link is kept for acknowledgements.
  logic [3:0][CREDITS-1:0] credit_q;   // thermometer count
  logic [OUTS-1:0]         data_room;
  logic [OUTS-1:0]         ack_room;

  for (genvar out = 0; out < 4; out++) begin : g_room
    assign data_room[out] = credit_q[out][1];
    assign ack_room[out] = credit_q[out][0];
  end
  assign data_room[EJECT] = !ej_valid || ej_ready;
  assign data_room[ACK] = 1'b0;
  assign data_room[STREAM] = !bc_valid || bc_ready;
  assign ack_room[EJECT] = 1'b0;
  assign ack_room[ACK] = 1'b1;
  assign ack_room[STREAM] = 1'b0;

  // ACKNOWLEDGEMENT ALLOCATION
  // Buffered acknowledgements take their outputs first, round-robin per output.
  logic [OUTS-1:0][PORTS-1:0] ack_request;
  logic [OUTS-1:0][PORTS-1:0] ack_priority_q;
  logic [OUTS-1:0][PORTS-1:0] ack_grant;
  logic [OUTS-1:0]            ack_taken;

  for (genvar out = 0; out < OUTS; out++) begin : g_ack_arbiter
    for (genvar port = 0; port < PORTS; port++) begin : g_request
      assign ack_request[out][port] = ack_head_valid[port] && ack_route[port][out];
    end

    assign ack_grant[out] = ack_room[out] ? round_robin(ack_request[out], ack_priority_q[out]) : '0;
    assign ack_taken[out] = ack_room[out] && (ack_request[out] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_priority_q[out] <= '1;
      end else if (ack_grant[out] != '0) begin
        ack_priority_q[out] <= ~((ack_grant[out] << 1) - 1'b1);
      end
    end
  end

  // BROADCAST ALLOCATION
  // At most one broadcast word is served a cycle: the first in the order N, E, S, W, local
  // whose outputs are all open.
  logic [OUTS-1:0]  data_open;
  logic [PORTS-1:0] fits;
  logic [PORTS-1:0] broadcast_grant;
  logic [OUTS-1:0]  broadcast_taken;

  assign data_open = data_room & ~ack_taken;

  for (genvar port = 0; port < PORTS; port++) begin : g_broadcast
    assign fits[port] = data_valid[port] && data_broadcast[port] && ((data_route[port] & ~data_open) == '0);
    if (port == 0) begin : g_first
      assign broadcast_grant[port] = fits[port];
    end else begin : g_later
      assign broadcast_grant[port] = fits[port] && (fits[port-1:0] == '0);
    end
  end

  always_comb begin
    broadcast_taken = '0;
    for (int port = 0; port < PORTS; port++) begin
      broadcast_taken = broadcast_taken | (broadcast_grant[port] ? data_route[port] : '0);
    end
  end

  // UNICAST ALLOCATION
  // Round-robin per output. The pick does not wait for the output to be open, because every
  // requester of one output is masked by the same term.
  logic [OUTS-1:0][PORTS-1:0] request;
  logic [OUTS-1:0][PORTS-1:0] priority_q;
  logic [OUTS-1:0][PORTS-1:0] unicast_grant;
  logic [OUTS-1:0]            open;

  for (genvar out = 0; out < OUTS; out++) begin : g_arbiter
    for (genvar port = 0; port < PORTS; port++) begin : g_request
      assign request[out][port] = data_valid[port] && !data_broadcast[port] && data_route[port][out];
    end

    assign open[out] = data_open[out] && !broadcast_taken[out];
    assign unicast_grant[out] = open[out] ? round_robin(request[out], priority_q[out]) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q[out] <= '1;
      end else if (unicast_grant[out] != '0) begin
        priority_q[out] <= ~((unicast_grant[out] << 1) - 1'b1);
      end
    end
  end

  // PASS-THROUGH
  // A word that arrives at an empty lane leaves in the same cycle on outputs that no buffered
  // head wants, else it is buffered as usual. Its route is known only late in the cycle, so
  // it never competes with the allocation above: the two meet only in the output registers.
  logic [OUTS-1:0]       wanted;
  logic [OUTS-1:0]       pass_data_room;
  logic [OUTS-1:0]       pass_ack_room;
  logic [3:0]            pass_fits;
  logic [3:0][OUTS-1:0]  pass_blocked;
  logic [3:0]            pass;

  always_comb begin
    wanted = '0;
    for (int port = 0; port < PORTS; port++) begin
      wanted = wanted | (data_valid[port] ? data_route[port] : '0) | (ack_head_valid[port] ? ack_route[port] : '0);
    end
  end

  assign pass_data_room = data_room & ~wanted;
  assign pass_ack_room = ack_room & ~wanted;

  // Earlier ports win. A port is passed over by every earlier one that fits, granted or not.
  for (genvar port = 0; port < 4; port++) begin : g_pass
    assign pass_fits[port] = arrive_ack[port] ? (!ack_head_valid[port] && ((arrive_route[port] & ~pass_ack_room) == '0))
                                              : (!data_valid[port] && ((arrive_route[port] & ~pass_data_room) == '0));
    if (port == 0) begin : g_first
      assign pass_blocked[port] = '0;
    end else begin : g_later
      assign pass_blocked[port] = pass_blocked[port-1] | (arrive[port-1] && pass_fits[port-1] ? arrive_route[port-1] : '0);
    end
    assign pass[port] = arrive[port] && pass_fits[port] && ((arrive_route[port] & pass_blocked[port]) == '0);
  end

  // SELECTION
  logic [OUTS-1:0]        send;
  logic [OUTS-1:0][15:0]  send_data;
  logic [OUTS-1:0][7:0]   send_tag;

  for (genvar out = 0; out < OUTS; out++) begin : g_select
    logic [PORTS-1:0] data_select;
    logic [3:0]       pass_select;

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign data_select[port] = unicast_grant[out][port] || (broadcast_grant[port] && data_route[port][out]);
    end
    for (genvar port = 0; port < 4; port++) begin : g_pass_port
      assign pass_select[port] = pass[port] && arrive_route[port][out];
    end

    assign send[out] = (data_select != '0) || (ack_grant[out] != '0) || (pass_select != '0);

    always_comb begin
      send_data[out] = '0;
      send_tag[out] = '0;
      for (int port = 0; port < PORTS; port++) begin
        send_data[out] = send_data[out] | (data_select[port] ? data_word[port] : '0);
        send_data[out] = send_data[out] | (ack_grant[out][port] ? {8'd0, ack_target[port]} : '0);
        send_tag[out] = send_tag[out] | (data_select[port] ? data_tag[port] : '0);
        send_tag[out] = send_tag[out] | (ack_grant[out][port] ? ACK_TAG : '0);
      end
      for (int port = 0; port < 4; port++) begin
        if (pass_select[port] && arrive_ack[port]) begin
          send_data[out] = send_data[out] | {8'd0, arrive_data[port][7:0]};
          send_tag[out] = send_tag[out] | ACK_TAG;
        end else if (pass_select[port]) begin
          send_data[out] = send_data[out] | arrive_data[port];
          send_tag[out] = send_tag[out] | arrive_tag[port];
        end
      end
    end
  end

  // POPS
  // A head or a passing word with an empty route is dropped and its credit returned.
  for (genvar port = 0; port < PORTS; port++) begin : g_pop
    logic data_served;
    logic ack_served;

    always_comb begin
      data_served = broadcast_grant[port] || (data_valid[port] && (data_route[port] == '0));
      ack_served = ack_head_valid[port] && (ack_route[port] == '0);
      for (int out = 0; out < OUTS; out++) begin
        data_served = data_served || unicast_grant[out][port];
        ack_served = ack_served || ack_grant[out][port];
      end
    end

    if (port == LOCAL) begin : g_local
      assign data_pop[port] = data_served;
      assign ack_pop[port] = ack_served;
    end else begin : g_mesh
      // A passing word is written and read in the same cycle, so both pointers step.
      assign data_pop[port] = data_served || (pass[port] && !arrive_ack[port]);
      assign ack_pop[port] = ack_served || (pass[port] && arrive_ack[port]);
    end
  end

  // MESH OUTPUTS AND CREDIT COUNTERS
  for (genvar out = 0; out < 4; out++) begin : g_mesh
    logic        output_clk;
    logic        credit_in;
    logic [15:0] data_q;
    logic [7:0]  tag_q;

    pe_clock_gate u_gate (
      .clk     (clk),
      .en      (send[out]),
      .scan_en (scan_en),
      .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
      data_q <= send_data[out];
      tag_q <= send_tag[out];
    end

    assign out_data[out] = data_q;
    assign out_tag[out] = tag_q;
    assign credit_in = out_credit[out] && live;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[out] <= 1'b0;
        credit_q[out] <= '0;
      end else begin
        out_valid[out] <= send[out];
        if (credit_in && !send[out]) begin
          credit_q[out] <= {credit_q[out][CREDITS-2:0], 1'b1};
        end else if (send[out] && !credit_in) begin
          credit_q[out] <= {1'b0, credit_q[out][CREDITS-1:1]};
        end
      end
    end
  end

  // ENGINE OUTPUTS
  logic eject_clk;
  logic stream_clk;

  pe_clock_gate u_eject_gate (
    .clk     (clk),
    .en      (send[EJECT]),
    .scan_en (scan_en),
    .gclk    (eject_clk)
  );

  pe_clock_gate u_stream_gate (
    .clk     (clk),
    .en      (send[STREAM]),
    .scan_en (scan_en),
    .gclk    (stream_clk)
  );

  always_ff @(posedge eject_clk) begin
    ej_data <= send_data[EJECT];
    ej_ctx <= send_tag[EJECT][1:0];
  end

  always_ff @(posedge stream_clk) begin
    bc_data <= send_data[STREAM];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ej_valid <= 1'b0;
      ack_valid <= 1'b0;
      ack_node <= '0;
      bc_valid <= 1'b0;
    end else begin
      ej_valid <= send[EJECT] || (ej_valid && !ej_ready);
      ack_valid <= send[ACK];
      ack_node <= send_data[ACK][1:0];
      bc_valid <= send[STREAM] || (bc_valid && !bc_ready);
    end
  end

  // CREDIT RETURN
  // Each input counts the credits it owes and sends one pulse a cycle, so a word that leaves
  // during the initial credits is returned after them rather than merged into one of their
  // pulses. Both lanes of an input can free an entry in one cycle.
  logic [3:0][OWED-1:0] owed_q;
  logic [3:0]           in_credit_q;

  for (genvar port = 0; port < 4; port++) begin : g_credit
    logic [1:0] freed;

    assign freed = released ? {data_pop[port] && ack_pop[port], data_pop[port] != ack_pop[port]} : 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q[port] <= OWED'(CREDITS);
        in_credit_q[port] <= 1'b0;
      end else begin
        in_credit_q[port] <= released && ((owed_q[port] != '0) || (freed != 2'd0));
        if (freed == 2'd2) begin
          owed_q[port] <= owed_q[port] + 1'b1;
        end else if (freed == 2'd0 && released && (owed_q[port] != '0)) begin
          owed_q[port] <= owed_q[port] - 1'b1;
        end
      end
    end
  end

  assign in_credit = in_credit_q;

endmodule
