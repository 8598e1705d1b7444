  // TREE BACKPRESSURE
  // The broadcast words are offered before START and fill the tree, and every engine starts its
  // dot product later the further it sits from the entry router. Each parent then has room in
  // its stream buffer while its children are still full, so a word may move on only when the
  // child's credit is really there.
  localparam int TREE_WORDS = 32;
  localparam int TREE_STEP = 10;              // cycles of delay per hop, more than a router buffer holds

  function automatic int tree_depth(int channel, int engine);
    int x;
    int y;
    int port;
    gb_exit(channel, x, y, port);
    return ((engine_x(engine) > x) ? engine_x(engine) - x : x - engine_x(engine))
         + ((engine_y(engine) > y) ? engine_y(engine) - y : y - engine_y(engine));
  endfunction

  task automatic run_tree_backpressure(int channel);
    logic [15:0] stream [$];
    logic [15:0] vector [$];
    logic [31:0] instructions [$];

    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        load_column_context(column, slot, 0, context_word(0, STORE_ENTRIES, 1'b0, 8'd0, 1'b0));
        load_column_shift(column, slot, 3, 1'b1);
      end
    load_uniform_kernels(1, 1);
    for (int e = 0; e < engine_count; e++) begin
      instructions.delete();
      for (int delay = TREE_STEP * tree_depth(channel, e) + 1; delay > 0; delay -= 32)
        instructions.push_back(instr(OP_NOP, 1'b0, ((delay > 32) ? 32 : delay) - 1, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0,
                                     8'd0));
      instructions.push_back(instr(OP_MAC8, 1'b1, TREE_WORDS - 1, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1,
                                   result_tag(e)));
      load_istore(e, 0, instructions);
    end
    chain_send();

    for (int j = 0; j < TREE_WORDS; j++) stream.push_back(random16());
    for (int e = 0; e < engine_count; e++) begin
      vector.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) vector.push_back(random16());
      gb_load(e, 0, vector);
      for (int j = STORE_ENTRIES; j < TREE_WORDS; j++) vector.push_back(vector[j - STORE_ENTRIES]);
      expect_result(e, mac8_dot(vector, stream, 5'd3));
    end
    wait_gb_loaded();

    foreach (stream[j]) gb_offer(channel, stream[j], broadcast_tag(2'(j)));
    repeat (60) @(posedge core_clk);
    start_task(ENGINES);
    finish_task(ENGINES, 0, 5000, $sformatf("tree of channel %0d", channel));
    check_quiet("tree backpressure");
  endtask

  // LONE WORDS
  // A lone word moves one router a cycle and spends one more cycle in the port register of every
  // tile it enters. The engines of column 0 in rows 0 and 4 to 7 each run two instances of one
  // node: a word from the GB is doubled by a routed ADD, and the FLOW block sends the word
  // back, the second time only after an acknowledgement. That acknowledgement comes from the
  // engine's east neighbour, whose node turns a word from the GB into it with a routed MAX. The
  // time from the GB to the GB, less the cycles of every path through the mesh, is then the time
  // inside the engines, which must be the same in every row, once for a data word and once for
  // an acknowledgement.
  // Rows 4 to 7 each use their own row and channel, so they run together. Row 0 follows alone:
  // its paths run along the whole bottom arm and down column 0.
  function automatic int mesh_cycles(int x, int y, logic [7:0] tag, logic [15:0] data);
    int cycles;
    int port;
    int next_x;
    int next_y;
    cycles = 0;
    forever begin
      cycles++;
      port = next_hop(x, y, tag, data);
      if (port < 0 || port > PORT_W) return cycles;
      next_x = x;
      next_y = y;
      port_step(port, next_x, next_y);
      if (!engine_exists(next_x, next_y)) return cycles;
      if (next_x / 2 != x / 2 || next_y / 2 != y / 2) cycles++;
      x = next_x;
      y = next_y;
    end
  endfunction

  // A word offered on a channel: the entry tile's port register, then the routers
  function automatic int inbound_cycles(int channel, logic [7:0] tag, logic [15:0] data);
    int x;
    int y;
    int port;
    gb_exit(channel, x, y, port);
    return 1 + mesh_cycles(x, y, tag, data);
  endfunction

  function automatic int lone_channel(int y);
    return (y >= 4) ? y - 4 : 4;
  endfunction

  // Cycles from a word's offer on a channel to the arrival of a word with this tag
  function automatic int lone_time(int y, logic [7:0] tag, int number);
    return int'(tag_arrival_cycle[tag][(number - 1) % 4] - gb_sent_cycle[lone_channel(y)]);
  endfunction

  task automatic wait_tag_arrivals(int rows [$], int count [8], int number, string where);
    int cycles;
    cycles = 0;
    foreach (rows[r])
      while (tag_arrivals[result_tag(engine_at(0, rows[r]))] < count[rows[r]] + number && cycles < 300) begin
        @(posedge core_clk);
        cycles++;
      end
    if (cycles >= 300) fail($sformatf("lone words: %s from column 0 missing after %0d cycles", where, cycles));
  endtask

  task automatic run_lone_words();
    int rows [$];
    int count [8];
    int data_inside [8];
    int ack_inside [8];
    int engine;
    logic [7:0] tag;
    logic [15:0] words [8][2];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];

    load_uniform_kernels(0, 0);
    for (int node = 1; node < 4; node++) nodes[node] = 32'd0;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 2; x++) begin
        engine = engine_at(x, y);
        if (y > 0 && y < 4) nodes[0] = 32'd0;
        else if (x == 0) nodes[0] = kernel_entry(2, 0, 1, 1'b1, 0, 1'b0, 1, 4'b0001, 1);
        else nodes[0] = kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 1, 4'b0001, 0);
        load_tile_kernel(engine / 4, engine_slot(engine), nodes);
      end
    for (int slot = 0; slot < 4; slot++) load_column_context(0, slot, 0, context_word(0, 1, 1'b0, 8'd0, 1'b0));
    instructions.push_back(instr(OP_MAX, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, ACK_TAG));
    for (int slot = 1; slot < 4; slot += 2) load_column_istore(0, slot, instructions);
    for (int y = 0; y < 8; y++) begin
      if (y > 0 && y < 4) continue;
      engine = engine_at(0, y);
      tag = result_tag(engine);
      instructions.delete();
      instructions.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, tag));
      instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, tag));
      load_istore(engine, 0, instructions);
      for (int k = 0; k < 2; k++) begin
        words[y][k] = random16();
        results.expect_word(engine, tag, 16'(2 * words[y][k]));
        results.expect_word(ENGINES + CHANNELS + engine, tag, words[y][k]);
      end
      count[y] = tag_arrivals[tag];
    end
    chain_send(1'b0);
    start_task(10);

    for (int step = 0; step < 2; step++) begin
      rows.delete();
      if (step == 0) for (int y = 4; y < 8; y++) rows.push_back(y);
      else rows.push_back(0);

      // the data word, then the second instance's word as soon as the first result is back
      foreach (rows[r]) gb_offer(lone_channel(rows[r]), words[rows[r]][0], engine_tag(0, rows[r], 0));
      wait_tag_arrivals(rows, count, 1, "a first result");
      foreach (rows[r]) begin
        tag = result_tag(engine_at(0, rows[r]));
        data_inside[rows[r]] = lone_time(rows[r], tag, count[rows[r]] + 1)
                             - inbound_cycles(lone_channel(rows[r]), engine_tag(0, rows[r], 0), 16'd0)
                             - mesh_cycles(0, rows[r], tag, 16'd0);
        gb_offer(lone_channel(rows[r]), words[rows[r]][1], engine_tag(0, rows[r], 0));
      end

      // the FLOW block of the second instance now waits, and the neighbour acknowledges it
      wait_tag_arrivals(rows, count, 3, "a second result");
      repeat (10) @(posedge core_clk);
      foreach (rows[r]) gb_offer(lone_channel(rows[r]), ack_data(0, rows[r], 0), engine_tag(1, rows[r], 0));
      wait_tag_arrivals(rows, count, 4, "a FLOW word after its acknowledgement");
      foreach (rows[r]) begin
        tag = result_tag(engine_at(0, rows[r]));
        ack_inside[rows[r]] = lone_time(rows[r], tag, count[rows[r]] + 4)
                            - inbound_cycles(lone_channel(rows[r]), engine_tag(1, rows[r], 0), 16'd0)
                            - data_inside[rows[r]] - mesh_cycles(1, rows[r], ACK_TAG, ack_data(0, rows[r], 0))
                            - mesh_cycles(0, rows[r], tag, 16'd0);
      end
    end
    finish_task(4 * 5, 0, 1000, "lone words in column 0");

    for (int y = 0; y < 8; y++) begin
      if (y > 0 && y < 4) continue;
      $display("lone words: engine (0,%0d) spends %0d cycles on a data word and %0d on an acknowledgement", y,
               data_inside[y], ack_inside[y]);
      if (data_inside[y] != data_inside[4] || ack_inside[y] != ack_inside[4])
        fail($sformatf("lone words: engine (0,%0d) spends %0d and %0d cycles inside, engine (0,4) %0d and %0d", y,
                       data_inside[y], ack_inside[y], data_inside[4], ack_inside[4]));
    end
    check_quiet("lone words");
  endtask

  // ROUND ROBIN
  // Engines (2, 5) and (1, 4) both send to channel 0, which leaves east from (3, 4). Their words
  // meet only at the east output of (2, 4), from its north and west inputs, and (3, 4) passes
  // them on in that order. The GB holds the channel back until both paths are full, then drains
  // slowly. While both inputs hold words the output must take them in turn.
  localparam int RR_WORDS = 24;
  localparam int RR_SETTLE = 16;              // arrivals that passed (2, 4) before the paths filled

  task automatic run_round_robin();
    int sources [2];
    int left [2];
    int run;
    int worst;
    int source;
    int last_source;
    logic [15:0] values [2][STORE_ENTRIES];
    logic [15:0] words [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];

    sources[0] = 4 * tile_at(1, 2) + 2;
    sources[1] = 4 * tile_at(0, 2) + 1;
    load_uniform_kernels(0, 0);
    for (int s = 0; s < 2; s++) begin
      instructions.delete();
      instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      instructions.push_back(instr(OP_SEND, 1'b1, RR_WORDS - 1, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, gb_tag(0, s)));
      load_istore(sources[s], 0, instructions);
      for (int node = 0; node < 4; node++)
        nodes[node] = (node == 0) ? kernel_entry(1, 0, 0, 1'b0, 1, 1'b1, 0, 4'b0000, 0) : 32'd0;
      load_tile_kernel(sources[s] / 4, engine_slot(sources[s]), nodes);
    end
    chain_send();
    for (int s = 0; s < 2; s++) begin
      words.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        values[s][i] = random16();
        words.push_back(values[s][i]);
      end
      gb_load(sources[s], 0, words);
      for (int i = 0; i < RR_WORDS; i++) results.expect_word(sources[s], gb_tag(0, s), values[s][i % STORE_ENTRIES]);
    end
    wait_gb_loaded();

    gb_drain_percent[0] = 0;
    watch_tags.delete();
    watch_channel = 0;
    start_task(2);
    repeat (150) @(posedge core_clk);
    gb_drain_percent[0] = 30;
    finish_task(2 * RR_WORDS, 0, 5000, "round robin");
    watch_channel = -1;
    gb_drain_percent[0] = 100;

    left[0] = RR_WORDS;
    left[1] = RR_WORDS;
    run = 0;
    worst = 0;
    last_source = -1;
    foreach (watch_tags[k]) begin
      source = int'(watch_tags[k][1:0]);
      if (source > 1) begin
        fail($sformatf("round robin: channel 0 delivered tag %h", watch_tags[k]));
        break;
      end
      run = (source == last_source) ? run + 1 : 1;
      last_source = source;
      if (k >= RR_SETTLE && left[1 - source] > 0 && run > worst) worst = run;
      left[source]--;
    end
    $display("round robin: %0d words, longest run of one source while both had words %0d", watch_tags.size(),
             worst);
    if (worst > 2) fail($sformatf("round robin: one source took %0d turns in a row at (2, 4)", worst));
    check_quiet("round robin");
  endtask

  // ACKNOWLEDGEMENTS
  // In every cluster node 2 and node 3 run three instances, and their FLOW blocks each send
  // one identity word per member to the GB. Before every FLOW but the first, node 2 waits for
  // five acknowledgements per member from the GB and node 3 for two: one from the GB and one
  // that each member's own CAL block sends to itself as a routed result. The GB acknowledges
  // the members one at a time, in rising member order before the second FLOW and in falling
  // order before the third, so a FLOW that starts before its last member is acknowledged shows.
  // A member's last acknowledgement from the GB comes a while after the others, so a FLOW that
  // starts one acknowledgement early shows as well.
  // Slots that lead no cluster get the same kernel entries, which must stay idle. A tile may run
  // in another mode than its column when its leader slots also lead there, so the column's
  // programs serve it unchanged.
  localparam int ACK_INSTANCES = 3;
  localparam int ACK_GAP = 64;                // cycles between acknowledgements, more than an ack-to-FLOW-word delay
  localparam int ACK_GATES = ACK_INSTANCES - 1;
  // Node 2's count is odd and above 4, so every bit of a member's count must step right on
  // the way down, or the count never reaches 0.
  localparam int ACK_GB_COUNT [2] = '{5, 1};  // the GB's acknowledgements per member for nodes 2 and 3
  localparam int ACK_LAST_DELAY = 20;

  typedef struct {
    longint due;
    int     leader;
    int     node;
    int     gate;
    int     order;
    int     count;
    bit     last;
  } ack_plan_t;

  bit        ack_phase_on = 1'b0;
  ack_plan_t ack_plans [$];
  int        flow_leader [ENGINES];
  int        flow_size [ENGINES];             // members of the cluster a leader heads
  int        flow_count [ENGINES][2];         // identity words seen from nodes 2 and 3
  bit        gate_started [ENGINES][2][ACK_GATES];
  bit        gate_done [ENGINES][2][ACK_GATES];

  function automatic logic [15:0] flow_code(int engine, int node);
    return {4'hA, 2'(node - 2), 6'(engine), 4'h5};
  endfunction

  function automatic int ack_channel(int column, int leader_slot);
    return (2 * column + leader_slot / 2) % CHANNELS;
  endfunction

  // Called for every word that reaches the GB
  function automatic void flow_word_seen(logic [15:0] data);
    int engine;
    int node;
    int leader;
    int round;
    ack_plan_t plan;
    if (!ack_phase_on || data[15:12] != 4'hA || data[3:0] != 4'h5) return;
    engine = int'(data[9:4]);
    node = int'(data[11:10]);
    if (engine >= ENGINES || node > 1) return;
    leader = flow_leader[engine];
    round = flow_count[engine][node];
    flow_count[engine][node]++;
    if (round >= 1 && round <= ACK_GATES && !gate_done[leader][node][round - 1])
      fail($sformatf("node %0d of engine %0d ran FLOW %0d before every member of its cluster was acknowledged",
                     node + 2, engine, round));
    if (round < ACK_GATES && !gate_started[leader][node][round]) begin
      gate_started[leader][node][round] = 1'b1;
      for (int order = 0; order < flow_size[leader]; order++) begin
        plan.due = core_cycle + 10 + ACK_GAP * order;
        plan.leader = leader;
        plan.node = node;
        plan.gate = round;
        plan.order = order;
        plan.count = ACK_GB_COUNT[node];
        plan.last = 1'b1;
        if (plan.count > 1) begin
          plan.count--;
          plan.last = 1'b0;
          ack_plans.push_back(plan);
          plan.due += ACK_LAST_DELAY;
          plan.count = 1;
          plan.last = 1'b1;
        end
        ack_plans.push_back(plan);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    ack_plan_t later [$];
    ack_plan_t plan;
    int member;
    int engine;
    if (ack_plans.size() > 0) begin
      later.delete();
      while (ack_plans.size() > 0) begin
        plan = ack_plans.pop_front();
        if (plan.due > core_cycle) begin
          later.push_back(plan);
        end else begin
          member = (plan.gate == 0) ? plan.order : flow_size[plan.leader] - 1 - plan.order;
          engine = 4 * (plan.leader / 4) + (engine_slot(plan.leader) ^ member);
          repeat (plan.count) gb_ack((plan.leader / 4) % CHANNELS, engine_x(engine), engine_y(engine), plan.node + 2);
          if (plan.last && plan.order == flow_size[plan.leader] - 1) gate_done[plan.leader][plan.node][plan.gate] = 1'b1;
        end
      end
      ack_plans = later;
    end
  end

  task automatic ack_phase(int column_mode [COLUMNS], int tile_mode [12], string where);
    int mode;
    int leader_slot;
    int leaders;
    int base;
    int channel;
    int column;
    logic [15:0] words [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];

    ack_plans.delete();
    leaders = 0;
    for (int e = 0; e < engine_count; e++) begin
      flow_size[e] = 0;
      flow_count[e][0] = 0;
      flow_count[e][1] = 0;
      for (int node = 0; node < 2; node++)
        for (int gate = 0; gate < ACK_GATES; gate++) begin
          gate_started[e][node][gate] = 1'b0;
          gate_done[e][node][gate] = 1'b0;
        end
    end

    // Modes go by column, so one program per column and leader slot serves every row
    nodes[0] = 32'd0;
    nodes[1] = 32'd0;
    nodes[2] = kernel_entry(ACK_INSTANCES, 0, 1, 1'b1, 0, 1'b0, 0, 4'b0000, ACK_GB_COUNT[0]);
    nodes[3] = kernel_entry(ACK_INSTANCES, 2, 3, 1'b1, 0, 1'b0, 0, 4'b0000, ACK_GB_COUNT[1] + 1);
    for (column = 0; column < COLUMNS; column++) begin
      mode = column_mode[column];
      load_column_mode(column, mode);
      for (int slot = 0; slot < 4; slot++) begin
        leader_slot = (mode == 1) ? (slot & 2) : (mode == 2) ? 0 : slot;
        load_column_context(column, slot, 0, context_word(8, 4, 1'b0, 8'd0, 1'b0));
        load_column_kernel(column, slot, nodes);
        if (leader_slot != slot) continue;
        channel = ack_channel(column, slot);
        base = (mode == 2) ? 0 : slot;
        instructions.delete();
        instructions.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 5, 1'b0, 1'b0, 6, 1'b0, 8'd7));
        instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 8, 1'b0, 1'b0, 0, 1'b1, gb_tag(channel, base)));
        instructions.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 9, 1'b0, 1'b0, 10, 1'b1, ACK_TAG));
        instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 11, 1'b0, 1'b0, 0, 1'b1, gb_tag(channel, base)));
        load_column_istore(column, slot, instructions);
      end
    end
    for (int tile = 0; tile < tile_count; tile++)
      if (tile_mode[tile] != column_mode[tile_column(tile)]) load_tile_mode(tile, tile_mode[tile]);
    chain_send();

    // Identity words and each member's own acknowledgement target go in through the GB
    for (int e = 0; e < engine_count; e++) begin
      column = tile_column(e / 4);
      mode = tile_mode[e / 4];
      leader_slot = (mode == 1) ? (engine_slot(e) & 2) : (mode == 2) ? 0 : engine_slot(e);
      flow_leader[e] = 4 * (e / 4) + leader_slot;
      flow_size[flow_leader[e]]++;
      if (flow_leader[e] == e) leaders++;
      channel = ack_channel(column, leader_slot);
      base = (mode == 2) ? 0 : leader_slot;
      words.delete();
      words.push_back(flow_code(e, 2));
      words.push_back(ack_data(engine_x(flow_leader[e]), engine_y(flow_leader[e]), 3));
      words.push_back(16'd0);
      words.push_back(flow_code(e, 3));
      gb_load(e, 0, words);
      for (int round = 0; round < ACK_INSTANCES; round++) begin
        results.expect_word(e, gb_tag(channel, (base + (engine_slot(e) ^ leader_slot)) % 4), flow_code(e, 2));
        results.expect_word(ENGINES + CHANNELS + e, gb_tag(channel, (base + (engine_slot(e) ^ leader_slot)) % 4),
                            flow_code(e, 3));
      end
    end
    wait_gb_loaded();

    ack_phase_on = 1'b1;
    start_task(2 * leaders);
    finish_task(2 * ACK_INSTANCES * ENGINES, 0, 6000, where);
    ack_phase_on = 1'b0;
  endtask

  // QUEUED ACKNOWLEDGEMENTS
  // Engine (1, 7) runs two nodes. Node 1 sends itself a long run of acknowledgements for node 2,
  // which is unused, so they are lost at the engine but hold its ack output every cycle. Node 0
  // sends a word to the GB from each of its two FLOW blocks and waits for seven acknowledgements
  // before the second. The GB sends these from channel 3 along row 7 while the run lasts, so
  // they queue in the east input of (1, 7) and share its ack output with the local port.
  localparam int QUEUE_ACKS = 7;

  task automatic run_ack_queue();
    int engine;
    logic [15:0] identity;
    logic [15:0] words [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];

    engine = engine_at(1, 7);
    identity = random16();
    load_uniform_kernels(0, 0);
    instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
    instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, result_tag(engine)));
    instructions.push_back(instr(OP_NOP, 1'b0, 31, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
    for (int k = 0; k < 3; k++)
      instructions.push_back(instr(OP_ADD, k == 2, 31, 1'b0, 1, 1'b0, 1'b0, 2, 1'b1, ACK_TAG));
    load_istore(engine, 0, instructions);
    nodes[0] = kernel_entry(2, 0, 1, 1'b1, 0, 1'b0, 0, 4'b0000, QUEUE_ACKS);
    nodes[1] = kernel_entry(1, 2, 0, 1'b0, 0, 1'b0, 0, 4'b0000, 0);
    nodes[2] = 32'd0;
    nodes[3] = 32'd0;
    load_tile_kernel(engine / 4, engine_slot(engine), nodes);
    words.push_back(identity);
    words.push_back(ack_data(1, 7, 2));
    words.push_back(16'd0);
    load_opstore(engine, 0, words);
    chain_send(1'b0);

    results.expect_word(engine, result_tag(engine), identity);
    results.expect_word(engine, result_tag(engine), identity);
    start_task(2);
    repeat (50) @(posedge core_clk);
    for (int k = 0; k < QUEUE_ACKS; k++) gb_ack(3, 1, 7, 0);
    finish_task(2, 0, 2000, "acknowledgements queued at (1, 7)");
    check_quiet("queued acknowledgements");
  endtask

  // SLOW CORE
  // With core_clk at a fraction of fab_clk the request FIFO fills, and each further posted
  // write must wait in its data phase. The words preload the operand stores of tile (0, 3),
  // whose engines then send them back, and a burst of register writes must leave the last.
  localparam realtime SLOW_CORE_NS = 7.0;

  task automatic run_slow_core();
    int tile;
    int engine;
    int ids [8];
    ahb_resp_t resp;
    logic [31:0] rdata;
    logic [15:0] values [4][STORE_ENTRIES];
    logic [15:0] words [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    realtime nominal_ns;

    tile = tile_at(0, 3);
    load_uniform_kernels(0, 0);
    for (int slot = 0; slot < 4; slot++) begin
      engine = 4 * tile + slot;
      instructions.delete();
      instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      instructions.push_back(instr(OP_SEND, 1'b1, STORE_ENTRIES - 1, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1,
                                   result_tag(engine)));
      load_istore(engine, 0, instructions);
      for (int node = 0; node < 4; node++)
        nodes[node] = (node == 0) ? kernel_entry(1, 0, 0, 1'b0, 1, 1'b1, 0, 4'b0000, 0) : 32'd0;
      load_tile_kernel(tile, slot, nodes);
    end
    chain_send(1'b0);

    nominal_ns = core_period_ns;
    core_period_ns = SLOW_CORE_NS;
    repeat (4) @(posedge core_clk);
    for (int slot = 0; slot < 4; slot++) begin
      engine = 4 * tile + slot;
      words.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        values[slot][i] = random16();
        words.push_back(values[slot][i]);
        expect_result(engine, values[slot][i]);
      end
      load_opstore(engine, 0, words);
    end
    chain_send(1'b0);
    for (int k = 0; k < 8; k++) host.issue(1'b1, REG_EXPECTED_NODES, 32'h0003_0000 + 32'(k), ids[k]);
    for (int k = 0; k < 8; k++) begin
      host.wait_for(ids[k], resp, rdata);
      if (resp != RESP_OKAY) fail($sformatf("slow core: write %0d answered %s", k, resp.name()));
    end
    host.expect_value(REG_EXPECTED_NODES, 32'h0003_0007, "EXPECTED_NODES after a burst to a slow core");
    core_period_ns = nominal_ns;
    repeat (4) @(posedge core_clk);

    start_task(4);
    finish_task(4 * STORE_ENTRIES, 0, 3000, "slow core");
    check_quiet("slow core");
  endtask
