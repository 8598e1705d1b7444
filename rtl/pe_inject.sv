// Inject arbiter with the routed-result queue of one engine.
module pe_inject #(
  parameter int RESULT_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  member_index,
  input  logic        result_valid,
  input  logic [15:0] result_data,
  input  logic [7:0]  result_tag,       // member offset already applied
  input  logic [1:0]  result_node,
  output logic        result_hold,      // the FU holds its pipeline this cycle
  output logic [3:0]  node_busy,
  input  logic        ack_valid,
  input  logic [15:0] ack_data,
  input  logic [7:0]  ack_tag,
  output logic        ack_grant,
  input  logic        send_valid,
  input  logic [15:0] send_data,
  input  logic [7:0]  send_tag,
  output logic        send_grant,
  output logic        inj_valid,
  output logic [15:0] inj_data,
  output logic [7:0]  inj_tag,
  input  logic        inj_ready,
  output logic        stored_valid
);

  localparam int PTR_BITS = $clog2(RESULT_DEPTH);

  logic [15:0]             queue_data_q [RESULT_DEPTH];
  logic [7:0]              queue_tag_q [RESULT_DEPTH];
  logic [1:0]              queue_node_q [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0] queue_valid_q;
  logic [PTR_BITS-1:0]     write_ptr_q;
  logic [PTR_BITS-1:0]     read_ptr_q;
  logic                    result_take;
  logic                    queue_head;
  logic                    result_grant;
  logic                    fire;
  logic                    channel_tag;  // GB codes 4, 5 and 6
  logic [15:0]             offset_data;
  logic [7:0]              unused_tag;

  // HOLD
  // A routed result at W that finds the queue full holds the FU and the
  // issue stage until an entry frees, so issue waits only while the router
  // takes none of the engine's results.
  assign result_hold = result_valid && queue_valid_q[write_ptr_q];
  assign result_take = result_valid && !queue_valid_q[write_ptr_q];

  // RESULT QUEUE
  pe_member_offset u_offset (
    .member_index (member_index),
    .tag_in       (result_tag),
    .data_in      (result_data),
    .tag_out      (unused_tag),
    .data_out     (offset_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      queue_valid_q <= '0;
    end else begin
      if (result_take) begin
        write_ptr_q <= write_ptr_q + PTR_BITS'(1);
        queue_valid_q[write_ptr_q] <= 1'b1;
      end
      if (result_grant) begin
        read_ptr_q <= read_ptr_q + PTR_BITS'(1);
        queue_valid_q[read_ptr_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      queue_data_q[write_ptr_q] <= offset_data;
      queue_tag_q[write_ptr_q] <= result_tag;
      queue_node_q[write_ptr_q] <= result_node;
    end
  end

  assign queue_head = queue_valid_q[read_ptr_q];

  always_comb begin
    node_busy = '0;
    for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
      if (queue_valid_q[entry]) begin
        node_busy[queue_node_q[entry]] = 1'b1;
      end
    end
  end

  // ARBITRATION
  // Fixed priority: acknowledgements, then routed results, then SEND words.
  assign inj_valid = ack_valid || queue_head || send_valid;
  assign fire = inj_valid && inj_ready;
  assign ack_grant = fire && ack_valid;
  assign result_grant = fire && !ack_valid && queue_head;
  assign send_grant = fire && !ack_valid && !queue_head;

  always_comb begin
    if (ack_valid) begin
      inj_data = ack_data;
      inj_tag = ack_tag;
    end else if (queue_head) begin
      inj_data = queue_data_q[read_ptr_q];
      inj_tag = queue_tag_q[read_ptr_q];
    end else begin
      inj_data = send_data;
      inj_tag = send_tag;
    end
  end

  // STORED EVENT
  // Registered to keep the router's ready out of the tile's word counter, so
  // the event follows its injection by one cycle.
  assign channel_tag = inj_tag[7] && inj_tag[4] && (inj_tag[6:5] != 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= fire && channel_tag;
    end
  end

endmodule
