// One side of the four-phase handshake that clears both pointer sets of the host crossing after a reset.
module pe_cdc_handshake #(
  parameter bit REQUESTER = 1'b1       // fab side raises the request, core side answers it
) (
  input  logic clk,
  input  logic own_reset,              // this side's reset, synchronous
  input  logic peer_reset,             // the other side's reset seen on clk, synchronous (requester)
  input  logic drained,                // the request FIFO is empty (answerer)
  input  logic peer_line,              // the other side's request or answer, asynchronous
  input  logic peer_lost,              // the answerer's lost line, asynchronous (requester)
  output logic line,
  output logic lost,                   // answerer: reset and not yet handshaken
  output logic pointer_clear,
  output logic link_up
);

  logic       peer_sync;
  logic [1:0] peer_age_q;

  // The peer lines are defined from the peer's first reset cycle on, so these synchronisers need
  // no reset.
  pe_sync u_peer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (peer_line),
    .q     (peer_sync)
  );

  always_ff @(posedge clk) begin
    peer_age_q <= {peer_age_q[0], peer_sync};
  end

  // Every level of every line is held until the other side has answered it, so neither side can
  // miss a level, whatever the two clocks and however the resets fall.
  if (REQUESTER) begin : gen_requester

    // STATE
    // run:  request 0, cleared 0
    // req:  request 1, cleared 0   (pointers frozen, waiting for the answer)
    // held: request 1, cleared 1   (answer seen, waiting for the resets to end and the core side
    //                               to see the request)
    // wait: request 0, cleared 1   (waiting for the answer to fall)
    logic request_q;
    logic cleared_q;
    logic lost_sync;
    logic round;

    pe_sync u_lost_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (peer_lost),
      .q     (lost_sync)
    );

    assign round = peer_reset || lost_sync;

    always_ff @(posedge clk) begin
      if (own_reset) begin
        request_q <= 1'b1;
        cleared_q <= 1'b0;
      end else if (!request_q && !cleared_q) begin
        request_q <= round;
      end else if (!cleared_q) begin
        cleared_q <= peer_sync;
      end else if (request_q) begin
        request_q <= round;
      end else if (!peer_sync) begin
        request_q <= round;
        cleared_q <= 1'b0;
      end
    end

    assign line          = request_q;
    assign lost          = 1'b0;
    assign pointer_clear = cleared_q;
    assign link_up       = !request_q && !cleared_q && !own_reset && !round;

  end else begin : gen_answerer

    // STATE
    // run: answer 0
    // ack: answer 1, pointers cleared
    // A reset forces ack and raises lost. A lost side keeps its pointers clear and its link down
    // until it has seen the request for three cycles, in or after that reset, and it answers
    // without draining. The requester holds its request while it sees lost, so lost always ends.
    logic answer_q;
    logic lost_q;
    logic own_reset_q;
    logic peer_seen;

    // The requester freezes its pointers before it raises the request, but both cross through
    // separate synchronisers and the empty flag behind them is registered. The answer therefore
    // waits until the request has been seen for three cycles, when the frozen pointer has crossed
    // and drained is final.
    assign peer_seen = peer_sync && peer_age_q[0] && peer_age_q[1];

    always_ff @(posedge clk) begin
      own_reset_q <= own_reset;
      lost_q      <= (lost_q || (own_reset && !own_reset_q)) && !peer_seen;
    end

    always_ff @(posedge clk) begin
      if (own_reset) begin
        answer_q <= 1'b1;
      end else if (!answer_q) begin
        answer_q <= peer_seen && (drained || lost_q);
      end else begin
        answer_q <= peer_sync;
      end
    end

    assign line          = answer_q;
    assign lost          = lost_q;
    assign pointer_clear = answer_q || lost_q;
    assign link_up       = !answer_q && !lost_q && !own_reset;

  end

endmodule
