// AHB-Lite slave that posts requests into the host crossing and answers from its read-data FIFO.
module pe_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,          // both resets released and the crossing's handshake complete

  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request_push,
  output logic [42:0] request_data,     // {write, word address, data}
  input  logic        request_full,

  input  logic        response_empty,
  input  logic [31:0] response_data,
  output logic        response_pop
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ_PUSH,
    READ_WAIT,
    READ_DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  state_t      state_next;
  state_t      address_next;
  logic [9:0]  address_q;
  logic [31:0] rdata_q;
  logic        ready;
  logic        transfer;
  logic        live_phase;

  assign ready      = link_up;
  assign transfer   = hsel & htrans[1] & hready;
  assign live_phase = state_q == WRITE || state_q == READ_PUSH || state_q == READ_WAIT || state_q == READ_DONE;

  // ADDRESS PHASE
  always_comb begin
    if (!transfer) begin
      address_next = IDLE;
    end else if (!ready || hsize != 3'b010) begin
      address_next = ERROR_FIRST;
    end else if (hwrite) begin
      address_next = WRITE;
    end else begin
      address_next = READ_PUSH;
    end
  end

  // DATA PHASE
  always_comb begin
    state_next = state_q;
    case (state_q)
      WRITE: begin
        if (!ready) begin
          state_next = ERROR_SECOND;
        end else if (!request_full) begin
          state_next = address_next;
        end
      end
      READ_PUSH: begin
        if (!ready) begin
          state_next = ERROR_SECOND;
        end else if (!request_full) begin
          state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (!ready) begin
          state_next = ERROR_SECOND;
        end else if (!response_empty) begin
          state_next = READ_DONE;
        end
      end
      READ_DONE: begin
        if (!ready) begin
          state_next = ERROR_SECOND;
        end else begin
          state_next = address_next;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = address_next;
      end
    endcase
  end

  // The synchronised reset is taken two or three edges after the pin falls and released three
  // edges after it rises. A transfer sampled in that window is answered with a two-cycle ERROR
  // rather than dropped behind an OKAY, and its second error cycle is kept even while the reset
  // lasts. A transfer can be sampled there while this slave still shows an open data phase or
  // its first error cycle only if the bus was reset with the master and no longer waits on this
  // slave, so that phase was abandoned, and the new transfer takes the first error cycle. A data
  // phase still open otherwise has shown its first error cycle, since the link dropped with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (transfer) begin
        state_q <= ERROR_FIRST;
      end else if (state_q == ERROR_FIRST || live_phase) begin
        state_q <= ERROR_SECOND;
      end else begin
        state_q <= IDLE;
      end
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      address_q <= haddr[11:2];
    end
  end

  // CROSSING
  assign request_push = (state_q == WRITE || state_q == READ_PUSH) && ready && !request_full;
  assign request_data = {state_q == WRITE, address_q, hwdata};
  assign response_pop = state_q == READ_WAIT && ready && !response_empty;

  always_ff @(posedge clk) begin
    if (response_pop) begin
      rdata_q <= response_data;
    end
  end

  // RESPONSE
  // A reset seen during a data phase turns it into the first error cycle from that edge, read data
  // already held included.
  always_comb begin
    if (live_phase && !ready) begin
      hreadyout = 1'b0;
      hresp     = 1'b1;
    end else begin
      hreadyout = !(state_q == ERROR_FIRST || state_q == READ_PUSH || state_q == READ_WAIT ||
                    (state_q == WRITE && request_full));
      hresp     = state_q == ERROR_FIRST || state_q == ERROR_SECOND;
    end
  end

  assign hrdata = rdata_q;

endmodule
