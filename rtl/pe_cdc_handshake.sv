// One side of the four-phase reset handshake that clears both pointer sets of the host crossing.
module pe_cdc_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,    // peer's request line, asynchronous
  input  logic drained,         // this side may acknowledge now
  output logic request,
  output logic pointer_clear,
  output logic link_up
);

  logic       peer_request_sync;
  logic [1:0] peer_age_q;
  logic       request_q;
  logic       cleared_q;
  logic       responder_q;

  // The peer line is defined from the peer's first reset cycle on, so this synchroniser needs no reset.
  pe_sync u_peer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (peer_request),
    .q     (peer_request_sync)
  );

  // The peer freezes its pointers before it raises the request, but both cross through separate
  // synchronisers and the empty flag behind them is registered. The acknowledgement therefore waits
  // two more cycles, by which time the frozen pointer has been seen and drained is final.
  always_ff @(posedge clk) begin
    peer_age_q <= {peer_age_q[0], peer_request_sync};
  end

  // STATE
  // run:  request 0, cleared 0
  // req:  request 1, cleared 0   (own reset, pointers frozen)
  // held: request 1, cleared 1   (own reset, peer seen)
  // ack:  request 1, cleared 1, responder 1
  // wait: request 0, cleared 1   (released, waiting for the peer)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Held stays held for the rest of a reset. Otherwise the peer could release first and leave
      // this side in req, waiting for an acknowledgement that has come and gone.
      request_q   <= 1'b1;
      cleared_q   <= cleared_q | peer_request_sync;
      responder_q <= 1'b0;
    end else if (!request_q && !cleared_q) begin
      if (peer_request_sync && peer_age_q[1] && drained) begin
        request_q   <= 1'b1;
        cleared_q   <= 1'b1;
        responder_q <= 1'b1;
      end
    end else if (request_q && !cleared_q) begin
      cleared_q <= peer_request_sync;
    end else if (request_q && !responder_q) begin
      request_q <= 1'b0;
    end else if (!peer_request_sync) begin
      request_q   <= 1'b0;
      cleared_q   <= 1'b0;
      responder_q <= 1'b0;
    end
  end

  assign request       = request_q;
  assign pointer_clear = cleared_q;
  assign link_up       = !request_q && !cleared_q;

endmodule
