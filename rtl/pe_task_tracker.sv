// Task tracker that sums the column status events and decides task completion.
module pe_task_tracker (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      sts_valid,
  input  logic [3:0][7:0] sts_data,

  input  logic            task_start,
  input  logic            done_clear,
  input  logic            error_clear,
  input  logic [31:0]     expected_nodes,

  output logic            busy,
  output logic            done,
  output logic            error_seen,
  output logic [31:0]     nodes_done,
  output logic [31:0]     stored_words,
  output logic [31:0]     channel_words,
  output logic [31:0]     cfg_errors
);

  localparam logic [1:0] EVENT_STORED  = 2'b00;
  localparam logic [1:0] EVENT_DONE    = 2'b01;
  localparam logic [1:0] EVENT_CHANNEL = 2'b10;
  localparam logic [1:0] EVENT_REFUSED = 2'b11;

  // CAPTURE
  // A column's row 0 takes a core reset two edges after the strip (the chain head's register,
  // then the tile's own) and leaves it two edges after the strip. A one-cycle core reset holds
  // the strip for two edges only, so at the strip's first edge out of reset row 0's status
  // register may still hold an event from before its own reset. The capture therefore stays
  // closed for one more edge, after which it takes only what row 0 sent from its reset on.
  logic            capture_open_q;
  logic [3:0]      event_valid_q;
  logic [3:0][7:0] event_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_open_q <= 1'b0;
      event_valid_q  <= '0;
    end else begin
      capture_open_q <= 1'b1;
      event_valid_q  <= capture_open_q ? sts_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    event_data_q <= sts_data;
  end

  // SUM ACROSS COLUMNS
  logic [7:0] stored_sum;
  logic [7:0] channel_sum;
  logic [2:0] done_sum;
  logic [2:0] refused_sum;

  always_comb begin
    stored_sum  = '0;
    channel_sum = '0;
    done_sum    = '0;
    refused_sum = '0;
    for (int column = 0; column < 4; column++) begin
      if (event_valid_q[column] && event_data_q[column][7:6] == EVENT_STORED) begin
        stored_sum = stored_sum + {2'd0, event_data_q[column][5:0]};
      end
      if (event_valid_q[column] && event_data_q[column][7:6] == EVENT_CHANNEL) begin
        channel_sum = channel_sum + {2'd0, event_data_q[column][5:0]};
      end
      if (event_valid_q[column] && event_data_q[column][7:6] == EVENT_DONE) begin
        done_sum = done_sum + 3'd1;
      end
      if (event_valid_q[column] && event_data_q[column][7:6] == EVENT_REFUSED) begin
        refused_sum = refused_sum + 3'd1;
      end
    end
  end

  logic [7:0] stored_sum_q;
  logic [7:0] channel_sum_q;
  logic [2:0] done_sum_q;
  logic [2:0] refused_sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_sum_q  <= '0;
      channel_sum_q <= '0;
      done_sum_q    <= '0;
      refused_sum_q <= '0;
    end else begin
      stored_sum_q  <= stored_sum;
      channel_sum_q <= channel_sum;
      done_sum_q    <= done_sum;
      refused_sum_q <= refused_sum;
    end
  end

  // COUNTERS
  // START clears the counters and drops the sums of that cycle, which belong to the task before.
  pe_event_counter #(
    .ADD_BITS (3)
  ) u_nodes_done (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (task_start),
    .add   (done_sum_q),
    .count (nodes_done)
  );

  pe_event_counter #(
    .ADD_BITS (8)
  ) u_stored_words (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (task_start),
    .add   (stored_sum_q),
    .count (stored_words)
  );

  pe_event_counter #(
    .ADD_BITS (8)
  ) u_channel_words (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (task_start),
    .add   (channel_sum_q),
    .count (channel_words)
  );

  pe_event_counter #(
    .ADD_BITS (3)
  ) u_cfg_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (task_start),
    .add   (refused_sum_q),
    .count (cfg_errors)
  );

  // COMPLETION
  logic complete;

  assign complete = busy && nodes_done == expected_nodes && stored_words == channel_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      busy       <= task_start || (busy && !complete);
      done       <= complete || (done && !done_clear);
      error_seen <= refused_sum_q != '0 || (error_seen && !error_clear);
    end
  end

endmodule
