  // STREAM PROGRAMS
  // Every engine keeps a vector in entries 0 to 15 and takes dot products of its first
  // `macs` entries with words popped from the stream, each leaving with the engine's own tag.
  logic [15:0] stream_weights [ENGINES][STORE_ENTRIES];
  logic [15:0] stream_words [$];

  task automatic load_stream_dots(int macs, int dots, bit stream = 1'b1);
    logic [15:0] vector [$];
    logic [31:0] instructions [$];
    for (int e = 0; e < engine_count; e++) begin
      instructions.delete();
      instructions.push_back(instr(OP_MAC8, 1'b1, macs - 1, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1, result_tag(e)));
      load_istore(e, 0, instructions);
    end
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        load_column_context(column, slot, 0, context_word(0, STORE_ENTRIES, 1'b0, 8'd0, 1'b0));
        load_column_shift(column, slot, slot, stream);
      end
    load_uniform_kernels((dots > 0) ? 1 : 0, dots);
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      vector.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        stream_weights[e][i] = random16();
        vector.push_back(stream_weights[e][i]);
      end
      gb_load(e, 0, vector);
    end
    wait_gb_loaded();
  endtask

  function automatic void new_stream(int words);
    stream_words.delete();
    for (int j = 0; j < words; j++) stream_words.push_back(random16());
  endfunction

  // Dot product number `dot` of engine e over the stream
  function automatic logic [15:0] stream_dot(int e, int macs, int dot, int shift);
    logic [15:0] vector [$];
    logic [15:0] operand [$];
    for (int i = 0; i < macs; i++) begin
      vector.push_back(stream_weights[e][i]);
      operand.push_back(stream_words[macs * dot + i]);
    end
    return mac8_dot(vector, operand, 5'(shift));
  endfunction

  function automatic void offer_stream(int channel);
    foreach (stream_words[j]) gb_offer(channel, stream_words[j], broadcast_tag(2'(j)));
  endfunction

  // Waits until the GB has handed over every word queued on a channel and has its credits back
  task automatic wait_channel_taken(int channel, int timeout_cycles, string where);
    int cycles;
    cycles = 0;
    while ((gb_queue[channel].size() > 0 || gb_in_credits[channel] != gb_in_credit_level[channel]) &&
           cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= timeout_cycles)
      fail($sformatf("%s: channel %0d still holds %0d words and %0d of %0d credits after %0d cycles", where, channel,
                     gb_queue[channel].size(), gb_in_credits[channel], gb_in_credit_level[channel], timeout_cycles));
  endtask

  // ENGINE THAT TAKES NO STREAM
  // Engine (0, 0), a leaf of the tree, runs a node that pops nothing and keeps its stream
  // enable clear, while the other 47 engines take dot products from a stream far longer than
  // a stream buffer. The broadcast words must pass it by.
  localparam int IDLE_DOTS = 3;

  task automatic run_idle_engine();
    int idle;
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];

    placing = 1'b1;
    idle = engine_at(0, 0);
    load_stream_dots(STORE_ENTRIES, IDLE_DOTS);
    instructions.delete();
    instructions.push_back(instr(OP_ADD, 1'b1, 3, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, result_tag(idle)));
    load_istore(idle, 1, instructions);
    for (int node = 0; node < 4; node++)
      nodes[node] = (node == 0) ? kernel_entry(2, 1, 0, 1'b0, 0, 1'b0, 0, 4'b0000, 0) : 32'd0;
    load_tile_kernel(idle / 4, engine_slot(idle), nodes);
    load_shift(idle, 0, 1'b0);
    chain_send(1'b0);

    new_stream(STORE_ENTRIES * IDLE_DOTS);
    for (int e = 0; e < engine_count; e++)
      if (e == idle) begin
        for (int round = 0; round < 2; round++)
          for (int i = 0; i < 4; i++) expect_result(e, stream_weights[e][i] + stream_weights[e][4 + i]);
      end else begin
        for (int dot = 0; dot < IDLE_DOTS; dot++) expect_result(e, stream_dot(e, STORE_ENTRIES, dot, engine_slot(e)));
      end
    start_task(ENGINES);
    offer_stream(7);
    finish_task((ENGINES - 1) * IDLE_DOTS + 8, 0, 3000, "stream with engine (0,0) taking none of it");
    check_quiet("idle engine");
    placing = 1'b0;
  endtask

  // ACKNOWLEDGEMENT BEHIND A STALLED STREAM
  // P at (2, 3) takes dot products from the stream like every engine, and its FLOW sends each
  // to Q at (3, 3) and to the GB. Q keeps its stream enable clear and takes about 30 cycles an
  // instance. Its freed context acknowledges P over the row-3 link that the stream fills. P
  // waits for that acknowledgement before every FLOW but the first and pops nothing
  // meanwhile, so its stream buffer and the broadcast words behind it in that link stay full.
  localparam int ACK_DOTS = 3;

  task automatic run_ack_lane(bit after_idle_engine);
    int producer;
    int consumer;
    logic [15:0] sum;
    logic [15:0] vector [$];
    logic [15:0] operand [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];

    placing = 1'b1;
    producer = engine_at(2, 3);
    consumer = engine_at(3, 3);
    if (after_idle_engine) begin
      // Its dot products and weights are still in place, only (0, 0) takes the stream again
      load_uniform_kernels(1, ACK_DOTS);
      load_shift(engine_at(0, 0), 0, 1'b1);
    end else begin
      load_stream_dots(STORE_ENTRIES, ACK_DOTS);
    end

    // P: the dot product goes to entry 15, which the next one reads as its last weight
    instructions.delete();
    instructions.push_back(instr(OP_MAC8, 1'b1, STORE_ENTRIES - 1, 1'b1, 0, 1'b1, 1'b0, 0, 1'b0, 8'd15));
    instructions.push_back(instr(OP_SEND, 1'b0, 0, 1'b0, 15, 1'b0, 1'b0, 0, 1'b1, engine_tag(3, 3, 1)));
    instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 15, 1'b0, 1'b0, 0, 1'b1, result_tag(producer)));
    load_istore(producer, 0, instructions);
    nodes[0] = kernel_entry(ACK_DOTS, 0, 1, 1'b1, 0, 1'b0, 0, 4'b0000, 1);
    for (int node = 1; node < 4; node++) nodes[node] = 32'd0;
    load_tile_kernel(producer / 4, engine_slot(producer), nodes);

    // Q: 30 idle cycles, then P's word plus entry 13
    instructions.delete();
    instructions.push_back(instr(OP_NOP, 1'b0, 29, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
    instructions.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 12, 1'b0, 1'b0, 13, 1'b1, result_tag(consumer)));
    load_istore(consumer, 0, instructions);
    engine_header(CFG_CONTEXT, consumer, 1, 1, 8'd0);
    engine_data(consumer, context_word(12, 1, 1'b0, engine_tag(2, 3, 0), 1'b1));
    nodes[0] = kernel_entry(ACK_DOTS, 0, 0, 1'b0, 0, 1'b0, 1, 4'b0010, 0);
    load_tile_kernel(consumer / 4, engine_slot(consumer), nodes);
    load_shift(consumer, 0, 1'b0);
    chain_send(1'b0);

    new_stream(STORE_ENTRIES * ACK_DOTS);
    for (int e = 0; e < engine_count; e++) begin
      if (e == consumer) continue;
      vector.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) vector.push_back(stream_weights[e][i]);
      for (int dot = 0; dot < ACK_DOTS; dot++) begin
        operand.delete();
        for (int i = 0; i < STORE_ENTRIES; i++) operand.push_back(stream_words[STORE_ENTRIES * dot + i]);
        sum = mac8_dot(vector, operand, 5'(engine_slot(e)));
        expect_result(e, sum);
        if (e == producer) begin
          vector[STORE_ENTRIES - 1] = sum;
          expect_result(consumer, sum + stream_weights[consumer][13]);
        end
      end
    end

    start_task(ENGINES);
    offer_stream(7);
    finish_task(ENGINES * ACK_DOTS, 0, 3000, "acknowledgements behind a stalled stream");
    check_quiet("acknowledgement lane");
    placing = 1'b0;
  endtask

  // ONE TREE
  // Broadcast words on channel 0 and then on channel 4 must be discarded where they enter and
  // their credits returned. Only channel 7 feeds the tree, and each of its words reaches
  // every engine whose stream enable is set exactly once: each popped word leaves as its own
  // result. A second stream then finds nothing left over in any stream buffer, also at the
  // engines that had the enable clear. Meanwhile engines (3,0) and (7,1) each send a routed
  // result to their own context 1, and a second node that waits for that word stores it to the
  // GB. In mode 0 the member offset must leave the destination as it is, also at the east edge
  // of a tile and of the array.
  localparam int TREE_ADDS = 16;

  function automatic bit tree_enabled(int e);
    return !(e == engine_at(0, 0) || e == engine_at(5, 2) || e == engine_at(2, 6) || e == engine_at(7, 3) ||
             e == engine_at(3, 0) || e == engine_at(7, 1));
  endfunction

  task automatic load_self_word(int e);
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    instructions.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, engine_tag(engine_x(e), engine_y(e), 1)));
    instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 4, 1'b0, 1'b0, 0, 1'b1, result_tag(e)));
    instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
    load_istore(e, 0, instructions);
    nodes[0] = kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'b0000, 0);
    nodes[1] = kernel_entry(1, 2, 0, 1'b0, 1, 1'b1, 1, 4'b0010, 0);
    nodes[2] = 32'd0;
    nodes[3] = 32'd0;
    load_tile_kernel(e / 4, engine_slot(e), nodes);
    engine_header(CFG_CONTEXT, e, 1, 1, 8'd0);
    engine_data(e, context_word(4, 1, 1'b0, 8'd0, 1'b0));
  endtask

  task automatic load_stream_adds(int words);
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    for (int e = 0; e < engine_count; e++) begin
      instructions.delete();
      instructions.push_back(instr(OP_ADD, 1'b1, words - 1, 1'b0, 0, 1'b1, 1'b0, 0, 1'b1, result_tag(e)));
      load_istore(e, 0, instructions);
    end
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) load_column_shift(column, slot, 0, 1'b1);
    load_uniform_kernels(1, 1);
    for (int node = 0; node < 4; node++) nodes[node] = 32'd0;
    for (int e = 0; e < engine_count; e++)
      if (!tree_enabled(e)) begin
        load_tile_kernel(e / 4, engine_slot(e), nodes);
        load_shift(e, 0, 1'b0);
      end
    chain_send(1'b0);
  endtask

  task automatic run_one_tree();
    int enabled;
    logic [15:0] discarded [$];
    logic [15:0] base [$];
    logic [15:0] word [$];
    logic [31:0] instructions [$];
    int local_stream;
    int self_words [2];

    local_stream = engine_at(2, 6);
    self_words[0] = engine_at(3, 0);
    self_words[1] = engine_at(7, 1);
    placing = 1'b1;
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++)
        load_column_context(column, slot, 0, context_word(0, 1, 1'b0, 8'd0, 1'b0));
    load_stream_adds(TREE_ADDS);
    foreach (self_words[k]) load_self_word(self_words[k]);
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      base.push_back(random16());
      word.delete();
      word.push_back(base[e]);
      gb_load(e, 0, word);
    end
    wait_gb_loaded();

    enabled = 0;
    new_stream(TREE_ADDS);
    for (int e = 0; e < engine_count; e++)
      if (tree_enabled(e)) begin
        enabled++;
        foreach (stream_words[j]) expect_result(e, base[e] + stream_words[j]);
      end
    foreach (self_words[k]) expect_result(self_words[k], 16'(2 * base[self_words[k]]));
    start_task(enabled + 4);
    for (int channel = 0; channel < 8; channel += 4) begin
      for (int j = 0; j < TREE_ADDS; j++) begin
        discarded.push_back(random16());
        gb_offer(channel, discarded[discarded.size() - 1], broadcast_tag(2'(j)));
      end
      wait_channel_taken(channel, 400, $sformatf("broadcast on channel %0d", channel));
    end
    offer_stream(7);
    finish_task(enabled * TREE_ADDS + 2, 0, 3000, "one tree");
    check_quiet("one tree");

    // Every engine, the six that had the enable clear included, with the same programs. Engine
    // (2,6) first sends twice its base with the broadcast tag, which goes only into its own
    // stream buffer, and pops it ahead of the stream. The word is there about ten cycles
    // before the first word down the tree.
    load_uniform_kernels(1, 1);
    for (int e = 0; e < engine_count; e++)
      if (!tree_enabled(e)) load_shift(e, 0, 1'b1);
    foreach (self_words[k]) begin
      instructions.delete();
      instructions.push_back(instr(OP_ADD, 1'b1, TREE_ADDS - 1, 1'b0, 0, 1'b1, 1'b0, 0, 1'b1,
                                   result_tag(self_words[k])));
      load_istore(self_words[k], 0, instructions);
    end
    instructions.delete();
    instructions.push_back(instr(OP_ADD, 1'b0, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, broadcast_tag()));
    instructions.push_back(instr(OP_ADD, 1'b1, TREE_ADDS, 1'b0, 0, 1'b1, 1'b0, 0, 1'b1, result_tag(local_stream)));
    load_istore(local_stream, 0, instructions);
    chain_send(1'b0);
    new_stream(TREE_ADDS);
    expect_result(local_stream, 16'(3 * base[local_stream]));
    for (int e = 0; e < engine_count; e++) foreach (stream_words[j]) expect_result(e, base[e] + stream_words[j]);
    start_task(ENGINES);
    offer_stream(7);
    finish_task(ENGINES * TREE_ADDS + 1, 0, 3000, "stream after the discarded words");
    check_quiet("one tree, second stream");
    placing = 1'b0;
  endtask

  // TURNS AROUND (2..3, 4..5)
  // Three producers keep the links around engines (2..3, 4..5) full with unicast words, each
  // into a context that no node owns at its destination: (3, 5) to (2, 3), (2, 6) to (3, 4)
  // and (1, 4) to (3, 6). They cross (3, 5) from the south, (2, 5) from the east, (2, 4) from
  // the north and (3, 4) from the west, which a broadcast word that turned from north to west
  // at (3, 5) would close into a cycle. A stream on channel 0 must be discarded at its entry
  // router while this traffic runs. No node takes the stream then, though every engine but the
  // producers has its stream enable set, so a broadcast word that is not discarded fills stream
  // buffers and holds the tree, and shows as a hang rather than as a wrong operand. The traffic
  // then runs again beside a channel-7 stream that every other engine takes dot products from.
  // After each traffic task every destination sends back the entries that the last words of
  // its producer filled, and each producer stores one marker word after each of its FLOW
  // blocks, which shows its progress. The producers keep their stream enables clear, since a
  // node that waits for the stream in the issue stage holds back every other node of its engine.
  localparam int TURN_MACS = 8;
  localparam int TURN_DOTS = 4;
  localparam int TURN_SENDS = 2;             // SEND instructions of 32 words in each FLOW block
  localparam int TURN_INSTANCES = 2;
  localparam int HANG_CYCLES = 400;          // no result word and no marker for this long is a hang

  int turn_sources [3];
  int turn_targets [3];
  int turn_markers [3];

  function automatic bit turn_source(int e);
    return e == turn_sources[0] || e == turn_sources[1] || e == turn_sources[2];
  endfunction

  task automatic load_turn_traffic();
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    int source;
    int target;
    for (int k = 0; k < 3; k++) begin
      source = turn_sources[k];
      target = turn_targets[k];
      instructions.delete();
      instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      for (int i = 0; i < TURN_SENDS; i++)
        instructions.push_back(instr(OP_SEND, 1'b0, 31, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1,
                                     engine_tag(engine_x(target), engine_y(target), 3)));
      instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, result_tag(source)));
      load_istore(source, 1, instructions);
      nodes[0] = kernel_entry(TURN_INSTANCES, 1, 2, 1'b1, 0, 1'b0, 0, 4'b0000, 0);
      nodes[1] = 32'd0;
      nodes[2] = 32'd0;
      nodes[3] = 32'd0;
      load_tile_kernel(source / 4, engine_slot(source), nodes);
      load_shift(source, 0, 1'b0);
      engine_header(CFG_CONTEXT, target, 3, 1, 8'd0);
      engine_data(target, context_word(TURN_MACS, STORE_ENTRIES - TURN_MACS, 1'b0, 8'd0, 1'b0));
      for (int i = 0; i < TURN_INSTANCES; i++) expect_result(source, stream_weights[source][0]);
      turn_markers[k] = tag_arrivals[result_tag(source)];
    end
    chain_send(1'b0);
  endtask

  // Waits for the producers' nodes and for a channel, if one is given, to hand over its words
  // and get its credits back. Progress is a word at the GB or a word taken from a GB queue.
  task automatic wait_turn_traffic(int nodes, int channel, string where);
    logic [31:0] done;
    longint seen_arrivals;
    int queued;
    int seen_queued;
    int quiet;
    string stuck;
    done = 0;
    quiet = 0;
    seen_arrivals = arrivals;
    seen_queued = -1;
    while (done < nodes || (channel >= 0 && (gb_queue[channel].size() > 0 ||
                                             gb_in_credits[channel] != gb_in_credit_level[channel]))) begin
      repeat (20) @(posedge core_clk);
      host.read(REG_NODES_DONE, done);
      queued = 0;
      for (int c = 0; c < channel_count; c++) queued += gb_queue[c].size();
      if (arrivals != seen_arrivals || queued != seen_queued) quiet = 0;
      else quiet += 20;
      seen_arrivals = arrivals;
      seen_queued = queued;
      if (quiet >= HANG_CYCLES) begin
        stuck = "";
        for (int k = 0; k < 3; k++)
          stuck = {stuck, $sformatf(" producer (%0d,%0d) stored %0d of %0d markers;", engine_x(turn_sources[k]),
                                    engine_y(turn_sources[k]), tag_arrivals[result_tag(turn_sources[k])] - turn_markers[k],
                                    TURN_INSTANCES)};
        for (int c = 0; c < channel_count; c++)
          if (gb_queue[c].size() > 0 || gb_in_credits[c] != gb_in_credit_level[c])
            stuck = {stuck, $sformatf(" channel %0d holds %0d words and %0d of %0d credits;", c, gb_queue[c].size(),
                                      gb_in_credits[c], gb_in_credit_level[c])};
        fail($sformatf("%s hangs: no result word and no producer progress for %0d cycles, %0d of %0d nodes done;%s",
                       where, quiet, done, nodes, stuck));
        finish_bench();
      end
    end
  endtask

  // The producers send entries 0 to 15 over and over, a multiple of 16 words in all, so the
  // destination's entries 8 to 15 end up equal to the producer's.
  task automatic read_turn_targets(string where);
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    int target;
    load_uniform_kernels(0, 0);
    for (int k = 0; k < 3; k++) begin
      target = turn_targets[k];
      instructions.delete();
      instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      instructions.push_back(instr(OP_SEND, 1'b1, STORE_ENTRIES - TURN_MACS - 1, 1'b0, TURN_MACS, 1'b0, 1'b0, 0, 1'b1,
                                   result_tag(target)));
      load_istore(target, 0, instructions);
      for (int node = 0; node < 4; node++)
        nodes[node] = (node == 0) ? kernel_entry(1, 0, 0, 1'b0, 1, 1'b1, 0, 4'b0000, 0) : 32'd0;
      load_tile_kernel(target / 4, engine_slot(target), nodes);
      for (int i = TURN_MACS; i < STORE_ENTRIES; i++) expect_result(target, stream_weights[turn_sources[k]][i]);
    end
    chain_send(1'b0);
    start_task(3);
    finish_task(3 * (STORE_ENTRIES - TURN_MACS), 0, 2000, where);
  endtask

  task automatic run_turns();
    logic [15:0] words [$];
    logic [31:0] instructions [$];

    bench_reset();
    placing = 1'b1;
    turn_sources[0] = engine_at(3, 5);
    turn_sources[1] = engine_at(2, 6);
    turn_sources[2] = engine_at(1, 4);
    turn_targets[0] = engine_at(2, 3);
    turn_targets[1] = engine_at(3, 4);
    turn_targets[2] = engine_at(3, 6);

    // traffic alone, beside a channel-0 broadcast that no node takes
    load_stream_dots(TURN_MACS, 0);
    load_turn_traffic();
    start_task(3);
    for (int j = 0; j < TURN_MACS * TURN_DOTS; j++) gb_offer(0, random16(), broadcast_tag(2'(j)));
    wait_turn_traffic(3, 0, "unicast traffic beside a broadcast on channel 0");
    finish_task(3 * TURN_INSTANCES, 0, 1000, "unicast traffic beside a broadcast on channel 0");
    check_quiet("turns");
    read_turn_targets("destinations after the channel-0 broadcast");
    check_quiet("turns, destinations");

    // the traffic again, beside a channel-7 stream that every other engine takes dot products
    // from, with new words at the producers
    load_uniform_kernels(1, TURN_DOTS);
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) load_column_shift(column, slot, slot, 1'b1);
    for (int k = 0; k < 3; k++) begin
      instructions.delete();
      instructions.push_back(instr(OP_MAC8, 1'b1, TURN_MACS - 1, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1,
                                   result_tag(turn_targets[k])));
      load_istore(turn_targets[k], 0, instructions);
      words.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        stream_weights[turn_sources[k]][i] = random16();
        words.push_back(stream_weights[turn_sources[k]][i]);
      end
      gb_load(turn_sources[k], 0, words);
    end
    load_turn_traffic();
    wait_gb_loaded();
    new_stream(TURN_MACS * TURN_DOTS);
    for (int e = 0; e < engine_count; e++)
      if (!turn_source(e))
        for (int dot = 0; dot < TURN_DOTS; dot++) expect_result(e, stream_dot(e, TURN_MACS, dot, engine_slot(e)));
    start_task(ENGINES);
    offer_stream(7);
    wait_turn_traffic(ENGINES, -1, "unicast traffic beside the channel-7 stream");
    finish_task((ENGINES - 3) * TURN_DOTS + 3 * TURN_INSTANCES, 0, 3000, "stream beside the unicast traffic");
    check_quiet("turns");
    read_turn_targets("destinations after the channel-7 stream");
    check_quiet("turns, destinations");
    placing = 1'b0;
  endtask
