// Micro-router of one engine: four mesh ports, local inject and eject, one cycle a hop.
module pe_router #(
  // On a tile edge link a credit spent in cycle t can be spent again in t + 5 when the word
  // goes straight through: sender's output register, receiving tile's port register,
  // receiver's credit register, sending tile's credit port register, counter update. The
  // sixth entry keeps the link at one word a cycle while a word waits in the buffer.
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
  localparam int IGNORE = 8;          // cycles out of reset before words and credits count
  localparam int SETTLE = 16;         // cycles out of reset before the initial credits
  localparam int COUNT = (BUF_DEPTH > 7) ? 4 : 3;
  localparam logic [6:0] TREE = 7'b1001111;   // outputs a broadcast word can take

  logic [PORTS-1:0]             arrive;
  logic [PORTS-1:0][15:0]       arrive_data;
  logic [PORTS-1:0][7:0]        arrive_tag;
  logic [PORTS-1:0][7:0]        arrive_tag_routed;
  logic [PORTS-1:0][6:0]        arrive_route;
  logic [PORTS-1:0][WIDTH-1:0]  arrival;
  logic [PORTS-1:0]             push;
  logic [PORTS-1:0]             pop;
  logic [PORTS-1:0]             buffered;
  logic [PORTS-1:0][WIDTH-1:0]  buffer_head;
  logic [PORTS-1:0]             full;
  logic [PORTS-1:0]             head_valid;
  logic [PORTS-1:0][WIDTH-1:0]  head;
  logic [PORTS-1:0][6:0]        head_route;
  logic [PORTS-1:0][7:0]        head_tag;
  logic [PORTS-1:0][15:0]       head_data;
  logic [PORTS-1:0]             head_broadcast;
  logic [PORTS-1:0]             served;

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

  logic [4:0]                   age_q;
  logic                         live;
  logic                         released;
  logic [3:0][COUNT-1:0]        owed_q;
  logic [3:0]                   in_credit_q;

  // INPUTS
  assign arrive[3:0] = in_valid & {4{live}};
  assign arrive_data[3:0] = in_data;
  assign arrive_tag[3:0] = in_tag;
  assign arrive[LOCAL] = inj_valid && inj_ready;
  assign arrive_data[LOCAL] = inj_data;
  assign arrive_tag[LOCAL] = inj_tag;

  assign inj_ready = rst_n && coord_valid && !full[LOCAL];

  // ROUTE AND BUFFER OF EACH INPUT
  for (genvar port = 0; port < PORTS; port++) begin : g_input
    pe_router_route #(
      .PORT (port)
    ) u_route (
      .coord_x    (coord_x),
      .coord_y    (coord_y),
      .ack_target (arrive_data[port][7:2]),
      .tag        (arrive_tag[port]),
      .tag_out    (arrive_tag_routed[port]),
      .route      (arrive_route[port])
    );

    assign arrival[port] = {arrive_route[port], arrive_tag_routed[port], arrive_data[port]};

    pe_link_buffer #(
      .DEPTH ((port == LOCAL) ? INJECT_DEPTH : BUF_DEPTH),
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[port]),
      .push_data  (arrival[port]),
      .pop        (pop[port]),
      .head_valid (buffered[port]),
      .head_data  (buffer_head[port]),
      .full       (full[port])
    );

    if (port == LOCAL) begin : g_inject
      assign head_valid[port] = buffered[port];
      assign head[port] = buffer_head[port];
      assign push[port] = arrive[port];
      assign pop[port] = served[port];
    end else begin : g_bypass
      // A word that finds its buffer empty bids in the cycle it arrives and is written only
      // if it loses. Its credit is owed all the same.
      assign head_valid[port] = buffered[port] || arrive[port];
      assign head[port] = buffered[port] ? buffer_head[port] : arrival[port];
      assign push[port] = arrive[port] && (buffered[port] || !served[port]);
      assign pop[port] = served[port] && buffered[port];
    end

    assign head_route[port] = head[port][30:24];
    assign head_tag[port] = head[port][23:16];
    assign head_data[port] = head[port][15:0];
    assign head_broadcast[port] = head[port][24 + STREAM];
  end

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

  for (genvar port = 0; port < PORTS; port++) begin : g_served
    always_comb begin
      served[port] = broadcast_grant[port];
      for (int out = 0; out < OUTS; out++) begin
        served[port] = served[port] || unicast_grant[out][port];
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
        credit_q[out] <= credit_q[out] - COUNT'(send[out]) + COUNT'(out_credit[out] && live);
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

  // RESET SETTLING
  // Words and credit pulses that arrive in the first IGNORE cycles out of reset are dropped,
  // because after a short reset they can still come from a neighbour that has not yet entered
  // its own. Neighbours leave reset up to 7 cycles apart, so the initial credits wait until
  // SETTLE, when the neighbour is sure to be counting them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= '0;
    end else if (age_q != 5'(SETTLE)) begin
      age_q <= age_q + 1'b1;
    end
  end

  assign live = (age_q >= 5'(IGNORE));
  assign released = (age_q == 5'(SETTLE)) && coord_valid;

  // CREDIT RETURN
  // Each input counts the credits it owes and sends one pulse a cycle, so a word served
  // during the initial credits is returned after them rather than merged into one of their
  // pulses. A word served while credits are owed leaves the count as it is.
  for (genvar port = 0; port < 4; port++) begin : g_credit
    logic owing;

    assign owing = released && (owed_q[port] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q[port] <= COUNT'(BUF_DEPTH);
        in_credit_q[port] <= 1'b0;
      end else begin
        if (owing && !served[port]) begin
          owed_q[port] <= owed_q[port] - 1'b1;
        end
        in_credit_q[port] <= owing || (released && served[port]);
      end
    end
  end

  assign in_credit = in_credit_q;

endmodule
