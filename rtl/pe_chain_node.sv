// Tile stage of the configuration chain, the status path and the reset pipeline.
module pe_chain_node (
  input  logic        clk,
  input  logic        rst_n,            // from the tile below, synchronous
  output logic        tile_rst_n,

  // CONFIGURATION CHAIN
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,

  // STATUS PATH
  input  logic        sts_in_valid,
  input  logic [7:0]  sts_in_data,
  output logic        sts_out_valid,
  output logic [7:0]  sts_out_data,

  // COORDINATES
  output logic        coord_valid,
  output logic [1:0]  tile_x,
  output logic [1:0]  tile_y,

  // CONFIGURATION WRITES
  output logic [31:0] write_data,
  output logic [4:0]  write_index,
  output logic [3:0]  istore_we,
  output logic [3:0]  ctx_we,
  output logic [3:0]  opstore_we,
  output logic [3:0]  setting_we,
  output logic [5:0]  setting_data,     // stream enable, OUT_SHIFT
  output logic        kernel_we,
  output logic [1:0]  kernel_slot,
  output logic        mode_we,
  output logic [1:0]  mode_data,
  output logic        start,
  input  logic        busy,

  // EVENTS
  input  logic [15:0] node_done,
  input  logic [3:0]  stored_valid,
  input  logic [1:0]  east_out_valid,
  input  logic [1:0]  north_out_valid
);

  localparam logic [3:0] KIND_COORD   = 4'd0;
  localparam logic [3:0] KIND_ISTORE  = 4'd1;
  localparam logic [3:0] KIND_KERNEL  = 4'd2;
  localparam logic [3:0] KIND_CONTEXT = 4'd3;
  localparam logic [3:0] KIND_OPSTORE = 4'd4;
  localparam logic [3:0] KIND_MODE    = 4'd5;
  localparam logic [3:0] KIND_START   = 4'd6;
  localparam logic [3:0] KIND_ENGCFG  = 4'd7;

  localparam logic [1:0] EVENT_STORED  = 2'd0;
  localparam logic [1:0] EVENT_DONE    = 2'd1;
  localparam logic [1:0] EVENT_CHANNEL = 2'd2;
  localparam logic [1:0] EVENT_REFUSED = 2'd3;

  // RESET PIPELINE
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign tile_rst_n = reset_q;

  // CHAIN INPUT
  // Framing and the coordinate capture act on the word as it enters, so the forwarded word
  // leaves straight from its register. A COORD word never has data words in any tile.
  // This stage follows the port's rst_n rather than the registered reset, so a word in the
  // first cycle with rst_n high is taken while the rest of the tile leaves reset one edge later.
  logic        word_valid_q;
  logic [31:0] word_q;
  logic        header_q;
  logic [7:0]  words_left_q;
  logic        coord_valid_q;
  logic [1:0]  tile_x_q;
  logic [1:0]  tile_y_q;
  logic        header_in;
  logic        coord_in;
  logic        coord_take;

  assign header_in = (words_left_q == 8'd0);
  assign coord_in = (cfg_in_data[31:28] == KIND_COORD);
  assign coord_take = cfg_in_valid && header_in && coord_in && !coord_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      header_q <= 1'b0;
      words_left_q <= 8'd0;
      coord_valid_q <= 1'b0;
      tile_x_q <= 2'd0;
      tile_y_q <= 2'd0;
    end else begin
      word_valid_q <= cfg_in_valid && !coord_take;
      header_q <= header_in;
      if (cfg_in_valid) begin
        if (!header_in) begin
          words_left_q <= words_left_q - 8'd1;
        end else if (!coord_in) begin
          words_left_q <= cfg_in_data[15:8];
        end
      end
      if (coord_take) begin
        coord_valid_q <= 1'b1;
        tile_x_q <= cfg_in_data[3:2];
        tile_y_q <= cfg_in_data[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_q <= cfg_in_data;
  end

  assign cfg_out_valid = word_valid_q;
  assign cfg_out_data = word_q;
  assign coord_valid = coord_valid_q;
  assign tile_x = tile_x_q;
  assign tile_y = tile_y_q;

  // HEADER DECODE
  logic [3:0]  kind;
  logic        addressed;
  logic        header_word;
  logic        data_word;
  logic        writable;
  logic        accept;
  logic        refuse;
  logic [2:0]  target_q;                // data-word target, 0 when the header's words are dropped
  logic [1:0]  engine_q;
  logic [4:0]  index_q;
  logic [3:0]  engine_select;

  assign kind = word_q[31:28];
  assign addressed = coord_valid_q && (word_q[25] || (word_q[27:26] == tile_y_q));
  assign header_word = word_valid_q && header_q;
  assign data_word = word_valid_q && !header_q;
  assign writable = (kind >= KIND_ISTORE) && (kind <= KIND_ENGCFG);
  assign accept = header_word && addressed && writable && !busy;
  assign refuse = header_word && addressed && writable && busy;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      target_q <= 3'd0;
    end else if (header_word) begin
      target_q <= (accept && (kind <= KIND_OPSTORE)) ? kind[2:0] : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      engine_q <= word_q[24:23];
      index_q <= word_q[20:16];
    end else if (data_word) begin
      index_q <= index_q + 5'd1;
    end
  end

  // WRITES
  // Data words are written straight from the chain register under the latched header.
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine_select
    assign engine_select[engine] = (engine_q == 2'(engine));
    assign setting_we[engine] = accept && (kind == KIND_ENGCFG) && (word_q[24:23] == 2'(engine));
  end

  assign write_data = word_q;
  assign write_index = index_q;
  assign istore_we = {4{data_word && (target_q == KIND_ISTORE[2:0])}} & engine_select;
  assign ctx_we = {4{data_word && (target_q == KIND_CONTEXT[2:0])}} & engine_select;
  assign opstore_we = {4{data_word && (target_q == KIND_OPSTORE[2:0])}} & engine_select;
  assign kernel_we = data_word && (target_q == KIND_KERNEL[2:0]);
  assign kernel_slot = engine_q;
  assign setting_data = word_q[5:0];
  assign mode_we = accept && (kind == KIND_MODE);
  assign mode_data = word_q[1:0];

  // START reaches every scheduler register, so it leaves from a register of its own. The
  // schedulers count as busy in the cycle they apply it.
  logic start_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      start_q <= 1'b0;
    end else begin
      start_q <= accept && (kind == KIND_START);
    end
  end

  assign start = start_q;

  // CHANNEL PORTS
  logic        east_channels;
  logic        north_channels;
  logic [1:0]  channel_valid;

  assign east_channels = coord_valid_q && (tile_x_q == 2'd1) && tile_y_q[1];
  assign north_channels = coord_valid_q && (tile_y_q == 2'd1) && tile_x_q[1];
  assign channel_valid = ({2{east_channels}} & east_out_valid) | ({2{north_channels}} & north_out_valid);

  // EVENT COUNTERS
  logic [2:0]  stored_add;
  logic [1:0]  channel_add;
  logic [4:0]  done_add;
  logic        refused_add;
  logic [7:0]  done_count_q;
  logic [7:0]  refused_count_q;
  logic [5:0]  stored_chunk;
  logic [5:0]  channel_chunk;
  logic        stored_empty;
  logic [3:0]  event_ready;
  logic [3:0]  event_pick;
  logic [1:0]  event_kind;
  logic [1:0]  rotate_q;
  logic        candidate_valid_q;
  logic [7:0]  candidate_q;
  logic        candidate_sent;
  logic        candidate_load;

  always_comb begin
    stored_add = 3'd0;
    for (int engine = 0; engine < 4; engine++) begin
      stored_add = stored_add + 3'(stored_valid[engine]);
    end
    done_add = 5'd0;
    for (int node = 0; node < 16; node++) begin
      done_add = done_add + 5'(node_done[node]);
    end
  end

  assign channel_add = 2'(channel_valid[0]) + 2'(channel_valid[1]);
  assign refused_add = refuse && ((refused_count_q != 8'hff) || event_pick[EVENT_REFUSED]);

  pe_chunk_counter #(
    .ADD_BITS (3)
  ) u_stored_count (
    .clk   (clk),
    .rst_n (reset_q),
    .add   (stored_add),
    .take  (event_pick[EVENT_STORED]),
    .flush (done_count_q != 8'd0),
    .ready (event_ready[EVENT_STORED]),
    .empty (stored_empty),
    .chunk (stored_chunk)
  );

  pe_chunk_counter #(
    .ADD_BITS (2)
  ) u_channel_count (
    .clk   (clk),
    .rst_n (reset_q),
    .add   (channel_add),
    .take  (event_pick[EVENT_CHANNEL]),
    .flush (1'b0),
    .ready (event_ready[EVENT_CHANNEL]),
    .empty (),
    .chunk (channel_chunk)
  );

  // A node-done event waits until every stored word before it has been reported, so the
  // tracker never sees a node done while its stored words are uncounted.
  assign event_ready[EVENT_DONE] = (done_count_q != 8'd0) && stored_empty && (stored_add == 3'd0);
  assign event_ready[EVENT_REFUSED] = (refused_count_q != 8'd0);

  // ROUND ROBIN
  always_comb begin
    event_kind = rotate_q;
    for (int step = 3; step >= 0; step--) begin
      if (event_ready[2'(rotate_q + 2'(step))]) begin
        event_kind = 2'(rotate_q + 2'(step));
      end
    end
  end

  // A new candidate is loaded only into an empty register, which keeps sts_in_valid out of
  // the counter arithmetic at the cost of one own event every second cycle at most.
  assign candidate_sent = candidate_valid_q && !sts_in_valid;
  assign candidate_load = !candidate_valid_q && (|event_ready);
  assign event_pick = {4{candidate_load}} & (4'd1 << event_kind);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      done_count_q <= 8'd0;
      refused_count_q <= 8'd0;
      rotate_q <= 2'd0;
      candidate_valid_q <= 1'b0;
    end else begin
      done_count_q <= done_count_q + 8'(done_add) - 8'(event_pick[EVENT_DONE]);
      refused_count_q <= refused_count_q + 8'(refused_add) - 8'(event_pick[EVENT_REFUSED]);
      if (candidate_load) begin
        rotate_q <= event_kind + 2'd1;
      end
      candidate_valid_q <= candidate_load || (candidate_valid_q && !candidate_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      case (event_kind)
        EVENT_STORED: candidate_q <= {EVENT_STORED, stored_chunk};
        EVENT_CHANNEL: candidate_q <= {EVENT_CHANNEL, channel_chunk};
        default: candidate_q <= {event_kind, 6'd0};
      endcase
    end
  end

  // STATUS OUTPUT
  logic       status_valid_q;
  logic [7:0] status_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      status_valid_q <= 1'b0;
    end else begin
      status_valid_q <= sts_in_valid || candidate_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    status_q <= sts_in_valid ? sts_in_data : candidate_q;
  end

  assign sts_out_valid = status_valid_q;
  assign sts_out_data = status_q;

endmodule
