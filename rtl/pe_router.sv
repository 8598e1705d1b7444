// Micro-router of one engine: four mesh ports, local inject and eject, one cycle a hop.
module pe_router #(
  // A credit spent in cycle t can be spent again in t + 6 on a tile edge link: sender's
  // output register, receiving tile's port register, buffer head and pop, receiver's
  // credit register, sending tile's credit port register, counter update. Six entries
  // therefore keep the link at one word a cycle.
  parameter int BUF_DEPTH = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        coord_x,
  input  logic [2:0]        coord_y,
  input  logic              coord_valid,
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
  localparam int WIDTH = 31;          // route, tag, data
  localparam int INJECT_DEPTH = 2;
  localparam int SETTLE = 8;
  localparam int COUNT = (BUF_DEPTH > 7) ? 4 : 3;
  localparam logic [6:0] TREE = 7'b1001111;   // outputs a broadcast word can take

  logic [PORTS-1:0]             push;
  logic [PORTS-1:0][15:0]       push_data;
  logic [PORTS-1:0][7:0]        push_tag;
  logic [PORTS-1:0][7:0]        push_tag_routed;
  logic [PORTS-1:0][6:0]        push_route;
  logic [PORTS-1:0]             head_valid;
  logic [PORTS-1:0][WIDTH-1:0]  head;
  logic [PORTS-1:0][6:0]        head_route;
  logic [PORTS-1:0][7:0]        head_tag;
  logic [PORTS-1:0][15:0]       head_data;
  logic [PORTS-1:0]             head_broadcast;
  logic [PORTS-1:0]             full;
  logic [PORTS-1:0]             pop;

  logic [3:0][COUNT-1:0]        credit_q;
  logic [OUTS-1:0]              out_free;
  logic [PORTS-1:0]             fits;
  logic [PORTS-1:0]             broadcast_grant;
  logic [OUTS-1:0]              taken;
  logic [OUTS-1:0][PORTS-1:0]   request;
  logic [OUTS-1:0][PORTS-1:0]   priority_q;
  logic [OUTS-1:0][PORTS-1:0]   masked;
  logic [OUTS-1:0][PORTS-1:0]   pick;
  logic [OUTS-1:0]              open;
  logic [OUTS-1:0][PORTS-1:0]   unicast_grant;
  logic [OUTS-1:0][PORTS-1:0]   select;
  logic [OUTS-1:0]              send;
  logic [OUTS-1:0][15:0]        send_data;
  logic [OUTS-1:0][7:0]         send_tag;

  logic [3:0]                   settle_q;
  logic                         released;
  logic [3:0][COUNT-1:0]        owed_q;
  logic [3:0]                   in_credit_q;

  // INPUT BUFFERS
  for (genvar port = 0; port < PORTS; port++) begin : g_input
    pe_router_route #(
      .PORT (port)
    ) u_route (
      .coord_x    (coord_x),
      .coord_y    (coord_y),
      .ack_target (push_data[port][7:2]),
      .tag        (push_tag[port]),
      .tag_out    (push_tag_routed[port]),
      .route      (push_route[port])
    );

    pe_link_buffer #(
      .DEPTH ((port == LOCAL) ? INJECT_DEPTH : BUF_DEPTH),
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[port]),
      .push_data  ({push_route[port], push_tag_routed[port], push_data[port]}),
      .pop        (pop[port]),
      .head_valid (head_valid[port]),
      .head_data  (head[port]),
      .full       (full[port])
    );

    assign head_route[port] = head[port][30:24];
    assign head_tag[port] = head[port][23:16];
    assign head_data[port] = head[port][15:0];
    assign head_broadcast[port] = head[port][24 + STREAM];
  end

  assign push[3:0] = in_valid;
  assign push_data[3:0] = in_data;
  assign push_tag[3:0] = in_tag;
  assign push[LOCAL] = inj_valid && inj_ready;
  assign push_data[LOCAL] = inj_data;
  assign push_tag[LOCAL] = inj_tag;

  assign inj_ready = rst_n && coord_valid && !full[LOCAL];

  // OUTPUT AVAILABILITY
  for (genvar out = 0; out < 4; out++) begin : g_free
    assign out_free[out] = (credit_q[out] != '0);
  end
  assign out_free[EJECT] = !ej_valid || ej_ready;
  assign out_free[ACK] = 1'b1;
  assign out_free[STREAM] = !bc_valid || bc_ready;

  // BROADCAST ALLOCATION
  // Every broadcast word needs the stream output, so at most one is served a cycle: the
  // first in the order N, E, S, W, local whose outputs are all free.
  for (genvar port = 0; port < PORTS; port++) begin : g_broadcast
    assign fits[port] = head_valid[port] && head_broadcast[port] && ((head_route[port] & TREE & ~out_free) == '0);
    if (port == 0) begin : g_first
      assign broadcast_grant[port] = fits[port];
    end else begin : g_later
      assign broadcast_grant[port] = fits[port] && (fits[port-1:0] == '0);
    end
  end

  always_comb begin
    taken = '0;
    for (int port = 0; port < PORTS; port++) begin
      taken = taken | (broadcast_grant[port] ? (head_route[port] & TREE) : '0);
    end
  end

  // UNICAST ALLOCATION
  // Round-robin per output. priority_q holds ones from the port after the last winner up.
  // The pick does not wait for the output to be free, because every requester of one
  // output is masked by the same term, which keeps the ready inputs and the credit
  // counters close to the grants.
  for (genvar out = 0; out < OUTS; out++) begin : g_arbiter
    for (genvar port = 0; port < PORTS; port++) begin : g_request
      assign request[out][port] = head_valid[port] && !head_broadcast[port] && head_route[port][out];
    end

    assign masked[out] = request[out] & priority_q[out];
    assign pick[out] = (masked[out] != '0) ? (masked[out] & (~masked[out] + 1'b1))
                                           : (request[out] & (~request[out] + 1'b1));
    assign open[out] = out_free[out] && !taken[out];
    assign unicast_grant[out] = open[out] ? pick[out] : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q[out] <= '1;
      end else if (unicast_grant[out] != '0) begin
        priority_q[out] <= ~((unicast_grant[out] << 1) - 1'b1);
      end
    end
  end

  // SELECTION
  for (genvar out = 0; out < OUTS; out++) begin : g_select
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign select[out][port] = unicast_grant[out][port] || (broadcast_grant[port] && head_route[port][out]);
    end

    assign send[out] = (select[out] != '0);

    always_comb begin
      send_data[out] = '0;
      send_tag[out] = '0;
      for (int port = 0; port < PORTS; port++) begin
        send_data[out] = send_data[out] | (select[out][port] ? head_data[port] : '0);
        send_tag[out] = send_tag[out] | (select[out][port] ? head_tag[port] : '0);
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_pop
    always_comb begin
      pop[port] = broadcast_grant[port];
      for (int out = 0; out < OUTS; out++) begin
        pop[port] = pop[port] || unicast_grant[out][port];
      end
    end
  end

  // MESH OUTPUTS AND CREDIT COUNTERS
  for (genvar out = 0; out < 4; out++) begin : g_mesh
    logic        output_clk;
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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[out] <= 1'b0;
        credit_q[out] <= '0;
      end else begin
        out_valid[out] <= send[out];
        credit_q[out] <= credit_q[out] - COUNT'(send[out]) + COUNT'(out_credit[out]);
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
  // A receiver returns BUF_DEPTH credits once it has been out of reset for SETTLE cycles and
  // holds its coordinates. Each input counts the credits it owes and sends one pulse a
  // cycle, so a word that leaves the buffer during the initial credits is returned after
  // them rather than merged into one of their pulses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (settle_q != 4'(SETTLE)) begin
      settle_q <= settle_q + 1'b1;
    end
  end

  assign released = (settle_q == 4'(SETTLE)) && coord_valid;

  // A pop while credits are owed leaves the count as it is, so pop only selects.
  for (genvar port = 0; port < 4; port++) begin : g_credit
    logic owing;

    assign owing = released && (owed_q[port] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q[port] <= COUNT'(BUF_DEPTH);
        in_credit_q[port] <= 1'b0;
      end else begin
        if (owing && !pop[port]) begin
          owed_q[port] <= owed_q[port] - 1'b1;
        end
        in_credit_q[port] <= owing || (released && pop[port]);
      end
    end
  end

  assign in_credit = in_credit_q;

endmodule
