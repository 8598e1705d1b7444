  // LANES OF TILE (1,2)
  // EE0 (2,4) has W0 and S0, EE1 (3,4) has S1 and E0 (channel 0), EE2 (2,5) has W1 and N0,
  // EE3 (3,5) has N1 and E1 (channel 1).
  localparam int N0 = 0;
  localparam int N1 = 1;
  localparam int E0 = 2;
  localparam int E1 = 3;
  localparam int S0 = 4;
  localparam int S1 = 5;
  localparam int W0 = 6;
  localparam int W1 = 7;

  // Result tags that leave tile (1,2) on a lane of each engine's own
  function automatic logic [7:0] result_tag(int engine, int sub);
    case (engine)
      0: return engine_tag(0, 4, sub);      // W0
      1: return engine_tag(3, 0, sub);      // S1
      2: return engine_tag(2, 7, sub);      // N0
      default: return gb_tag(1, sub);       // E1
    endcase
  endfunction

  // WORKLOAD
  // Each engine keeps a 16-entry stationary vector and four nodes take 16-word dot products from
  // one broadcast stream, so that the nodes that drain leave the issue slots to the others. The
  // nodes share one instruction, and each engine's results follow the stream in issue order
  // whichever node takes a block. The tree enters tile (1,2) from the south in both columns.
  task automatic test_workload();
    int instances;
    int results;
    int first;
    int last;
    longint span;
    real figure;
    logic [31:0] words[$];
    logic [15:0] weights[$];

    watchdog_cycle = 20000;
    instances = 24;
    bring_up(1, 2);
    add_mode(0);
    add_clear_kernels();
    for (int e = 0; e < 4; e++) begin
      words.delete();
      words.push_back(instr(OP_MACBF, 1'b1, 15, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1, gb_tag(e / 2, 2 * (e % 2))));
      add_istore(e, 0, words);
      words.delete();
      for (int n = 0; n < 4; n++) words.push_back(kernel_entry(instances, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      add_kernel(e, words);
      weights.delete();
      for (int i = 0; i < 16; i++) weights.push_back(random_bf16());
      add_opstore(e, 0, weights);
      add_shift(e, 0, 1'b1);
    end
    add_start();
    send_program();

    result_cycles.delete();
    for (int i = 0; i < 4 * 16 * instances; i++) begin
      logic [15:0] value;
      value = random_bf16();
      send_word(S0, broadcast_tag(2'(i)), value);
      send_word(S1, broadcast_tag(2'(i)), value);
    end
    wait_quiet(8000, "workload");

    results = 16 * instances;
    if (result_cycles.size() != results)
      fail($sformatf("workload gave %0d results, expected %0d", result_cycles.size(), results));
    first = 32;
    last = results - 32;
    span = result_cycles[last] - result_cycles[first];
    if (span < 1000) fail($sformatf("steady-state window of %0d cycles is too short", span));
    figure = real'((last - first) * 16) / real'(span);
    $display("workload: %0d results, window %0d cycles", results, span);
    $display("FIGURE macs_per_cycle %0.2f", figure);
    if (figure < 3.95) fail($sformatf("throughput %0.2f MAC a cycle, the tile issues 4", figure));
  endtask

  // ARITHMETIC CORNERS
  // Hand-computed cases from tests/cases/pe_tile_arith.hex, four at a time (one an engine),
  // then random programs over corner operands.
  logic [15:0] arith_file[4096];

  task automatic arith_round(int instances[4], int shift[4], logic [31:0] cal[4][$], logic [15:0] values[4][$],
                             bit store_block, int node[4]);
    logic [31:0] words[$];
    add_clear_kernels();
    for (int e = 0; e < 4; e++) begin
      add_opstore(e, 0, values[e]);
      add_shift(e, shift[e]);
      words = cal[e];
      if (store_block) begin
        bit two;
        two = $urandom_range(0, 1);
        while (words.size() < 6) words.push_back(32'd0);
        words.push_back(instr(OP_SEND, !two, $urandom_range(0, 3), 1'b0, 12 + $urandom_range(0, 3), 1'b0, 1'b0, 0,
                              1'b0, result_tag(e, 3)));
        if (two) words.push_back(instr(OP_SEND, 1'b1, $urandom_range(0, 7), 1'b0, $urandom_range(0, 15), 1'b0, 1'b0, 0,
                                       1'b0, result_tag(e, 3)));
      end
      add_istore(e, 0, words);
      words.delete();
      for (int n = 0; n < 4; n++)
        words.push_back((n == node[e]) ? kernel_entry(instances[e], 0, 0, 1'b0, 6, store_block, 0, 4'd0, 0) : 32'd0);
      add_kernel(e, words);
    end
    add_start();
    send_program();
  endtask

  // One block on every engine. Where a hand-computed value is given, the model's first result
  // of each engine must agree with it before the tile is judged.
  task automatic arith_directed(string what, logic [31:0] block[$], logic [15:0] store[4][$], int shift,
                                int hand = -1);
    int instances[4];
    int shifts[4];
    int node[4];
    logic [31:0] cal[4][$];
    int k;
    for (int e = 0; e < 4; e++) begin
      instances[e] = 1;
      shifts[e] = shift;
      node[e] = 0;
      cal[e].delete();
      foreach (block[i]) cal[e].push_back({block[i][31:8], result_tag(e, 0)});
    end
    arith_round(instances, shifts, cal, store, 1'b0, node);
    if (hand >= 0)
      for (int e = 0; e < 4; e++) begin
        k = (e == 0) ? W0 : (e == 1) ? S1 : (e == 2) ? N0 : E1;
        if (expected[k].size() == 0 || expected[k][0].data !== 16'(hand))
          fail($sformatf("%s: model gives %h on EE%0d, by hand %h", what,
                         (expected[k].size() > 0) ? expected[k][0].data : 16'hxxxx, e, 16'(hand)));
      end
    wait_quiet(500, what);
  endtask

  // A BF16 operand 1 + (n - 128) / 128 for n from 128 to 255
  function automatic logic [15:0] bf16_unit(int n, bit negative = 1'b0);
    return {negative, 15'h3F80 | 15'(n - 128)};
  endfunction

  task automatic test_arith();
    int position;
    int cases;
    int instances[4];
    int shift[4];
    int node[4];
    logic [15:0] expected_value[4];
    logic [31:0] cal[4][$];
    logic [15:0] values[4][$];
    logic [15:0] head;
    int length;
    int engine;
    int k;

    watchdog_cycle = 30000;
    bring_up(1, 2);
    add_mode(0);
    send_program();

    for (int i = 0; i < 4096; i++) arith_file[i] = 16'hFFFF;
    $readmemh("tests/cases/pe_tile_arith.hex", arith_file);
    if (arith_file[0] === 16'hFFFF || $isunknown(arith_file[0])) fail("tests/cases/pe_tile_arith.hex not read");

    // Hand-computed cases
    position = 0;
    cases = 0;
    while (arith_file[position] != 16'h0000) begin
      engine = cases % 4;
      head = arith_file[position];
      length = int'(head[6:0]);
      expected_value[engine] = arith_file[position + 1];
      values[engine].delete();
      for (int i = 0; i < 16; i++) values[engine].push_back(16'h0000);
      for (int i = 0; i < length; i++) begin
        values[engine][i] = arith_file[position + 2 + i];
        values[engine][8 + i] = arith_file[position + 2 + length + i];
      end
      cal[engine].delete();
      cal[engine].push_back(instr(head[15:12], 1'b1, length - 1, 1'b1, 0, 1'b0, 1'b0, 8, 1'b1,
                                  result_tag(engine, 0)));
      shift[engine] = int'(head[11:7]);
      position += 2 + 2 * length;
      cases++;
      if (engine == 3 || arith_file[position] == 16'h0000) begin
        for (int e = 0; e < 4; e++) begin
          instances[e] = (e <= engine) ? 1 : 0;
          node[e] = 0;
        end
        arith_round(instances, shift, cal, values, 1'b0, node);

        // The model must agree with the hand-computed value before the tile is judged
        for (int e = 0; e <= engine; e++) begin
          k = (e == 0) ? W0 : (e == 1) ? S1 : (e == 2) ? N0 : E1;
          if (expected[k].size() != 1 || expected[k][0].data !== expected_value[e])
            fail($sformatf("case %0d: model gives %h, the case file %h", cases - engine + e,
                           (expected[k].size() > 0) ? expected[k][0].data : 16'hxxxx, expected_value[e]));
        end
        wait_quiet(500, $sformatf("arithmetic case %0d", cases));
      end
    end
    $display("arith: %0d hand-computed cases", cases);

    // MAC8 sum of eight (-128)(-128) products, which reaches 2^17, and then -128, so the carry
    // of the last add starts at bit 17 and runs to bit 31
    cal[0].delete();
    cal[0].push_back(instr(OP_MAC8, 1'b1, 8, 1'b1, 0, 1'b0, 1'b0, 7, 1'b1, 8'd0));
    for (int e = 0; e < 4; e++) begin
      values[e].delete();
      for (int i = 0; i < 15; i++) values[e].push_back(16'h0080);
      values[e].push_back(16'h0001);
    end
    arith_directed("MAC8 carry from bit 17", cal[0], values, 3, 16'h3FF0);

    // MACBF products 2^127, 2^126, 2^124, 2^120, 2^112, 2^96, 2^64 and 1, whose FP32 exponents
    // each have one bit clear. The last three fall below the rounding of their partial sums.
    cal[0].delete();
    cal[0].push_back(instr(OP_MACBF, 1'b1, 7, 1'b1, 0, 1'b0, 1'b0, 8, 1'b1, 8'd0));
    for (int e = 0; e < 4; e++)
      values[e] = '{16'h5F00, 16'h5F00, 16'h5E80, 16'h5D80, 16'h5B80, 16'h5780, 16'h4F80, 16'h3F80,
                    16'h5F80, 16'h5F00, 16'h5E80, 16'h5D80, 16'h5B80, 16'h5780, 16'h4F80, 16'h3F80};
    arith_directed("MACBF products near the top exponent", cal[0], values, 0, 16'h7F51);

    // FP32 subtractions in the partial sum whose leading-zero anticipation marks each of bits
    // 11 to 24 of the adder first, so that the normalising shift takes every length from 3 to 16.
    // Products n n and (n - m)(n + m) differ by m^2, and n (n + 1) and (n - m)(n + 1 + m) by
    // m (m + 1). Each dot product takes eight entries: the first product and the negative last
    // one go to partial sum 0, and the two between are zero. Every engine takes every case,
    // two a round.
    begin
      int cancel[14][3];
      cancel = '{'{0, 182, 1}, '{0, 129, 1}, '{1, 129, 1}, '{0, 130, 2}, '{1, 131, 2}, '{0, 132, 3},
                 '{0, 134, 5}, '{0, 136, 6}, '{1, 139, 8}, '{0, 144, 12}, '{1, 148, 17}, '{1, 153, 23},
                 '{1, 163, 34}, '{1, 175, 46}};
      cal[0].delete();
      cal[0].push_back(instr(OP_MACBF, 1'b0, 3, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, 8'd0));
      cal[0].push_back(instr(OP_MACBF, 1'b1, 3, 1'b1, 8, 1'b0, 1'b0, 12, 1'b1, 8'd0));
      for (int round = 0; round < 7; round++) begin
        for (int e = 0; e < 4; e++) begin
          values[e].delete();
          for (int half = 0; half < 2; half++) begin
            int c;
            int n;
            int m;
            int second;
            c = (2 * round + 2 * e + half) % 14;
            n = cancel[c][1];
            m = cancel[c][2];
            second = n + cancel[c][0];
            values[e].push_back(bf16_unit(n));
            values[e].push_back(16'h0000);
            values[e].push_back(16'h0000);
            values[e].push_back(bf16_unit(n - m));
            values[e].push_back(bf16_unit(second));
            values[e].push_back(16'h0000);
            values[e].push_back(16'h0000);
            values[e].push_back(bf16_unit(second + m, 1'b1));
          end
        end
        arith_directed($sformatf("FP32 cancellation round %0d", round), cal[0], values, 0);
      end
    end

    // Random programs on any node, against stalling receivers. Reads stay in entries 0 to 11
    // and store writes go to 12 to 15, which only the store block reads, so no read comes
    // within 6 cycles of its write.
    set_receivers(30);
    for (int round = 0; round < 40; round++) begin
      for (int e = 0; e < 4; e++) begin
        bit keeping;
        logic [3:0] mac_op;
        int blocks;
        values[e].delete();
        for (int i = 0; i < 16; i++) values[e].push_back(corner_value());
        shift[e] = $urandom_range(0, 31);
        instances[e] = $urandom_range(1, 3);
        node[e] = $urandom_range(0, 3);
        cal[e].delete();
        blocks = $urandom_range(1, 5);
        keeping = 1'b0;
        mac_op = OP_MAC8;
        for (int i = 0; i < blocks; i++) begin
          logic [3:0] op;
          int rep;
          int a;
          int b;
          bit route;
          bit keep;
          int destination;
          op = 4'($urandom_range(0, 11));
          if (keeping) op = mac_op;
          rep = $urandom_range(0, 7);
          a = $urandom_range(0, 11 - rep);
          b = $urandom_range(0, 11 - rep);
          route = $urandom_range(0, 3) != 0;
          keep = (op == OP_MAC8 || op == OP_MACBF) && i < blocks - 1 && $urandom_range(0, 2) == 0;
          if (op == OP_MAC8 || op == OP_MACBF) begin
            mac_op = op;
            keeping = keep;
          end
          // FP drains write late, so they get entry 15 to themselves
          if (op == OP_MACBF) destination = 15;
          else if (op == OP_MAC8) destination = $urandom_range(12, 14);
          else if (rep > 2) destination = 12;
          else destination = 12 + $urandom_range(0, 2 - rep);
          if (!route && op != OP_MAC8 && op != OP_MACBF && rep > 2) route = 1'b1;
          // BF16 results leave the drain adder out of issue order, so they get a tag of their own
          cal[e].push_back(instr(op, i == blocks - 1, rep, 1'b1, a, 1'b0, keep, b, route,
                                 route ? result_tag(e, (op == OP_MACBF) ? 2 : $urandom_range(0, 1))
                                       : 8'(destination)));
        end
      end
      arith_round(instances, shift, cal, values, 1'b1, node);
      wait_quiet(2000, $sformatf("random arithmetic round %0d", round));
    end
    set_receivers(0);
  endtask

  // BATCH MODES
  // Two nodes a cluster combine a shared block with a private block: node A over contexts 0
  // and 1 (four words each), node B over contexts 2 and 3 (two words each). Shared words enter
  // the leader from the west while private words enter the members from the south and north,
  // so a fan-out meets a private word at a member. In every second instance the members'
  // private words for node A come 24 cycles late, so that only the members' counts hold the
  // node in WAIT. Node A ends its CAL block with an 8-cycle NOP, during which node B's
  // instruction waits in the fetch path. Node A also sends an acknowledgement word of its own
  // from entry 14, once as an ALU result and once from its store block, and each member
  // offsets it. Receivers stall, so that results queue at the engines while their nodes drain.
  function automatic int member_of(int mode, int engine);
    case (mode)
      1: return engine & 1;
      2: return engine;
      default: return 0;
    endcase
  endfunction

  function automatic logic [7:0] offset_base(logic [7:0] final_tag, int member);
    return {final_tag[7:5] - 3'(member & 1), final_tag[4:2] - 3'(member >> 1), final_tag[1:0]};
  endfunction

  task automatic batch_phase(int mode, logic [3:0] op, int instances, int node_a);
    logic [31:0] words[$];
    logic [15:0] values[$];
    int leader;
    int member;
    int private_lane[4];
    int shared_lane;

    private_lane = '{S0, S1, N0, N1};
    add_mode(mode);
    add_clear_kernels();
    for (int e = 0; e < 4; e++) begin
      member = member_of(mode, e);
      leader = e ^ member;
      if (leader == e) begin
        words.delete();
        words.push_back(instr(op, 1'b0, 3, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, engine_tag(0, 4 + e / 2, 1 + e % 2)));
        words.push_back(instr(OP_ADD, 1'b0, 0, 1'b0, 14, 1'b0, 1'b0, 15, 1'b1, ACK_TAG));
        words.push_back(instr(OP_NOP, 1'b1, 7, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        words.push_back(instr(op, 1'b1, 1, 1'b1, 8, 1'b0, 1'b0, 10, 1'b1,
                              (node_a == 0) ? engine_tag(0, 4 + e / 2, (3 + e % 2) % 4) : gb_tag(1, e)));
        words.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 14, 1'b0, 1'b0, 0, 1'b1, ACK_TAG));
        add_istore(e, 0, words);
        words.delete();
        for (int n = 0; n < 4; n++) begin
          if (n == node_a) words.push_back(kernel_entry(instances, 0, 0, 1'b0, 4, 1'b1, 8, 4'b0011, 0));
          else if (n == node_a + 1) words.push_back(kernel_entry(instances, 3, 0, 1'b0, 0, 1'b0, 4, 4'b1100, 0));
          else words.push_back(32'd0);
        end
        add_kernel(e, words);
      end
      add_shift(e, 3);
      words.delete();
      words.push_back(context_word(0, 4, 1'b1, engine_tag(1, 4 + e / 2, e % 2), leader == e));
      words.push_back(context_word(4, 4, 1'b0, offset_base(engine_tag(e % 2, e / 2, 1), member), 1'b1));
      words.push_back(context_word(8, 2, 1'b1, engine_tag(1, 4 + e / 2, 2 + e % 2), leader == e));
      words.push_back(context_word(10, 2, 1'b0, offset_base(engine_tag(e % 2, e / 2, 3), member), 1'b1));
      add_context(e, 0, words);
      values.delete();
      values.push_back({8'd0, offset_base(engine_tag(e % 2, 1 + 2 * (e / 2), 2), member)});
      values.push_back(16'd0);
      add_opstore(e, 14, values);
    end
    add_start();
    send_program();

    for (int e = 0; e < 4; e++) begin
      member = member_of(mode, e);
      leader = e ^ member;
      shared_lane = (e / 2 == 0) ? W0 : W1;
      if (leader == e) begin
        add_producer(shared_lane, engine_tag(2 + e % 2, 4 + e / 2, 0), engine_tag(1, 4 + e / 2, e % 2), 4, instances);
        add_producer(shared_lane, engine_tag(2 + e % 2, 4 + e / 2, 2), engine_tag(1, 4 + e / 2, 2 + e % 2), 2,
                     instances);
      end
      add_producer(private_lane[e], engine_tag(2 + e % 2, 4 + e / 2, 1), engine_tag(e % 2, e / 2, 1), 4, instances,
                   (member != 0) ? 24 : 0, (member != 0) ? 1 : -1);
      add_producer(private_lane[e], engine_tag(2 + e % 2, 4 + e / 2, 3), engine_tag(e % 2, e / 2, 3), 2, instances);
    end
    drive_producers(6000);
    wait_quiet(2000, $sformatf("mode %0d", mode));
  endtask

  task automatic test_batch();
    watchdog_cycle = 40000;
    bring_up(1, 2);
    set_receivers(40);
    batch_phase(2, OP_MAC8, 8, 0);
    batch_phase(1, OP_ADD, 6, 2);
    batch_phase(0, OP_SUB, 6, 0);
    batch_phase(2, OP_MACBF, 6, 2);
    batch_phase(3, OP_MAX, 4, 2);
    batch_phase(1, OP_MAC8, 6, 0);
    set_receivers(0);
    batch_flow_acks(2);
    batch_flow_acks(1);
  endtask

  // SCHEDULING
  typedef struct {
    longint cycle;
    int lane;
    logic [7:0] tag;
  } arrival_t;

  arrival_t arrival_log[$];
  bit log_arrivals;

  always @(posedge core_clk) begin
    if (log_arrivals && rst_prev && rst_now) begin
      for (int k = 0; k < LANES; k++) begin
        if (mesh_out_valid[k / 2][k % 2] === 1'b1) begin
          arrival_t item;
          item.cycle = cycle;
          item.lane = k;
          item.tag = mesh_out_tag[k / 2][8 * (k % 2) +: 8];
          arrival_log.push_back(item);
        end
      end
    end
  end

  // First result of each of four one-instruction nodes on one lane must come in
  // consecutive cycles, give or take one
  task automatic check_back_to_back(int lane, string what);
    longint first_seen[4];
    longint low;
    longint high;
    for (int n = 0; n < 4; n++) first_seen[n] = -1;
    foreach (arrival_log[i])
      if (arrival_log[i].lane == lane && first_seen[arrival_log[i].tag[1:0]] < 0)
        first_seen[arrival_log[i].tag[1:0]] = arrival_log[i].cycle;
    low = first_seen[0];
    high = first_seen[0];
    for (int n = 0; n < 4; n++) begin
      if (first_seen[n] < 0) fail($sformatf("%s: node %0d gave no result", what, n));
      if (first_seen[n] < low) low = first_seen[n];
      if (first_seen[n] > high) high = first_seen[n];
    end
    $display("%s: first results of four nodes span %0d cycles", what, high - low);
    if (high - low > 4) fail($sformatf("%s: four ready nodes took %0d cycles to issue", what, high - low + 1));
  endtask

  // FLOW AFTER ACKNOWLEDGEMENTS IN A CLUSTER
  // Each node of every cluster sends one word a member from its FLOW block, and each FLOW but
  // the first waits for one acknowledgement at every member. The bench returns them after
  // the whole FLOW has arrived, and holds one member's back for 40 cycles, a different member
  // in each instance. The ST blocks are disabled but name a SEND of a word no FLOW sends.
  localparam int FLOW_INSTANCES = 5;

  typedef struct {
    longint due;
    int engine;
    int node;
  } ack_due_t;

  task automatic batch_flow_acks(int mode);
    logic [31:0] words[$];
    logic [15:0] values[$];
    ack_due_t due[$];
    int ack_lane[4];
    int ack_order[4][$];
    int ack_base[4];
    int acks_in[4][4];
    int flow_seen[4][4];
    int rounds[4][4];
    int size;
    int logged;

    ack_lane = '{S0, S1, N0, N1};
    size = (mode == 2) ? 4 : 2;
    add_mode(mode);
    add_clear_kernels();
    for (int e = 0; e < 4; e++) begin
      if (member_of(mode, e) == 0) begin
        words.delete();
        words.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        for (int n = 0; n < 4; n++)
          words.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 8 + n, 1'b0, 1'b0, 0, 1'b1, engine_tag(0, 4 + e / 2, n)));
        words.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 12, 1'b0, 1'b0, 0, 1'b1, engine_tag(0, 4 + e / 2, 0)));
        add_istore(e, 0, words);
        words.delete();
        for (int n = 0; n < 4; n++) words.push_back(kernel_entry(FLOW_INSTANCES, 0, 1 + n, 1'b1, 5, 1'b0, 0, 4'd0, 1));
        add_kernel(e, words);
      end
      values.delete();
      for (int n = 0; n < 4; n++) values.push_back(16'(256 * e + n));
      values.push_back(16'hE5E5);
      add_opstore(e, 8, values);
    end
    for (int e = 0; e < 4; e++) begin
      ack_order[e].delete();
      ack_base[e] = sent_count[ack_lane[e]];
      for (int n = 0; n < 4; n++) begin
        acks_in[e][n] = 0;
        flow_seen[e][n] = 0;
        rounds[e][n] = 0;
      end
    end
    arrival_log.delete();
    log_arrivals = 1'b1;
    logged = 0;
    add_start();
    send_program();

    for (int waited = 0; waited < 3000; waited++) begin
      bit finished;

      // Acknowledgements on the wire
      for (int e = 0; e < 4; e++)
        while (sent_count[ack_lane[e]] > ack_base[e] && ack_order[e].size() > 0) begin
          int n;
          n = ack_order[e].pop_front();
          acks_in[e][n]++;
          ack_base[e]++;
        end

      // FLOW words; the word of member m carries x + m[0] and y + m[1]
      while (logged < arrival_log.size()) begin
        arrival_t item;
        int e;
        int n;
        int leader;
        bit complete;
        item = arrival_log[logged++];
        if (item.lane != W0 && item.lane != W1) continue;
        e = int'(item.tag[7:5]) + 2 * (int'(item.tag[4:2]) - 4);
        n = int'(item.tag[1:0]);
        leader = e ^ member_of(mode, e);
        for (int m = 0; m < size; m++)
          if (acks_in[leader ^ m][n] < flow_seen[e][n])
            fail($sformatf("mode %0d: FLOW %0d of node %0d left EE%0d before EE%0d's acknowledgement", mode,
                           flow_seen[e][n], n, e, leader ^ m));
        flow_seen[e][n]++;
        complete = 1'b1;
        for (int m = 0; m < size; m++) if (flow_seen[leader ^ m][n] <= rounds[leader][n]) complete = 1'b0;
        if (complete && rounds[leader][n] < FLOW_INSTANCES - 1) begin
          for (int m = 0; m < size; m++) begin
            ack_due_t item_due;
            item_due.due = cycle + ((m == (rounds[leader][n] + n) % size) ? 40 : 4);
            item_due.engine = leader ^ m;
            item_due.node = n;
            due.push_back(item_due);
          end
          rounds[leader][n]++;
        end
      end

      // Acknowledgements that fall due
      for (int i = due.size() - 1; i >= 0; i--)
        if (cycle >= due[i].due) begin
          send_word(ack_lane[due[i].engine], ACK_TAG,
                    ack_data(2 + due[i].engine % 2, 4 + due[i].engine / 2, due[i].node));
          ack_order[due[i].engine].push_back(due[i].node);
          due.delete(i);
        end

      finished = 1'b1;
      for (int e = 0; e < 4; e++)
        for (int n = 0; n < 4; n++) if (flow_seen[e][n] < FLOW_INSTANCES) finished = 1'b0;
      if (finished) break;
      @(negedge core_clk);
    end
    log_arrivals = 1'b0;
    for (int e = 0; e < 4; e++)
      for (int n = 0; n < 4; n++)
        if (flow_seen[e][n] != FLOW_INSTANCES)
          fail($sformatf("mode %0d: EE%0d sent %0d of %0d FLOW words of node %0d", mode, e, flow_seen[e][n],
                         FLOW_INSTANCES, n));
    wait_quiet(1000, $sformatf("FLOW after acknowledgements in mode %0d", mode));
  endtask

  task automatic test_schedule();
    logic [31:0] words[$];
    logic [15:0] values[$];
    int acks_sent;
    int flow_words;
    int flow_base;
    int ack_base;
    longint ack_due[$];
    int operand_lane[4];
    int result_lane[4];
    longint pace;

    watchdog_cycle = 30000;
    result_lane = '{W0, S1, N0, E1};
    bring_up(1, 2);
    add_mode(0);
    add_clear_kernels();

    // EE2 adds into its own stream buffer and pops the sum in the next instruction
    words.delete();
    words.push_back(instr(OP_ADD, 1'b0, 0, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, broadcast_tag(1'b0)));
    words.push_back(instr(OP_SUB, 1'b1, 0, 1'b0, 2, 1'b1, 1'b0, 0, 1'b1, engine_tag(0, 5, 3)));
    add_istore(2, 0, words);
    words.delete();
    words.push_back(kernel_entry(3, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
    add_kernel(2, words);
    values.delete();
    for (int i = 0; i < 3; i++) values.push_back(corner_value());
    add_opstore(2, 0, values);
    add_shift(2, 0, 1'b1);

    // Four nodes of one-instruction instances on EE0 (ADD) and EE1 (one-MAC MAC8)
    words.delete();
    for (int n = 0; n < 4; n++) words.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, n, 1'b0, 1'b0, n + 4, 1'b1, engine_tag(0, 4, n)));
    add_istore(0, 0, words);
    words.delete();
    for (int n = 0; n < 4; n++) words.push_back(instr(OP_MAC8, 1'b1, 0, 1'b0, n, 1'b0, 1'b0, n + 4, 1'b1, engine_tag(3, 0, n)));
    add_istore(1, 0, words);
    for (int e = 0; e < 2; e++) begin
      words.delete();
      for (int n = 0; n < 4; n++) words.push_back(kernel_entry(6, n, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      add_kernel(e, words);
      values.delete();
      for (int i = 0; i < 8; i++) values.push_back(corner_value());
      add_opstore(e, 0, values);
    end
    add_shift(1, 0);
    arrival_log.delete();
    log_arrivals = 1'b1;
    add_start();
    send_program();
    wait_quiet(1000, "back-to-back instances");
    log_arrivals = 1'b0;
    check_back_to_back(W0, "ADD instances");
    check_back_to_back(S1, "MAC8 instances");

    // Two-producer subtract on EE2 with arrivals in either order, and a consumer on EE3 whose
    // fast producer A shares link N1 with a slow producer D
    add_clear_kernels();
    words.delete();
    words.push_back(instr(OP_SUB, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, engine_tag(0, 5, 2)));
    add_istore(2, 0, words);
    words.delete();
    words.push_back(context_word(0, 1, 1'b0, engine_tag(1, 5, 0), 1'b1));
    words.push_back(context_word(1, 1, 1'b0, engine_tag(2, 6, 0), 1'b1));
    add_context(2, 0, words);
    words.delete();
    words.push_back(kernel_entry(10, 0, 0, 1'b0, 0, 1'b0, 2, 4'b0011, 0));
    add_kernel(2, words);

    words.delete();
    words.push_back(instr(OP_ADD, 1'b0, 0, 1'b0, 15, 1'b0, 1'b0, 2, 1'b1, engine_tag(3, 7, 2)));
    words.push_back(instr(OP_SUB, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 2, 1'b1, engine_tag(3, 7, 2)));
    add_istore(3, 0, words);
    words.delete();
    words.push_back(context_word(15, 2, 1'b0, engine_tag(3, 7, 0), 1'b1));
    words.push_back(context_word(2, 1, 1'b0, engine_tag(3, 6, 1), 1'b1));
    add_context(3, 0, words);
    words.delete();
    words.push_back(kernel_entry(6, 0, 0, 1'b0, 0, 1'b0, 3, 4'b0011, 0));
    add_kernel(3, words);

    // EE1 produces for a slow consumer: its CAL adds into entry 0, its FLOW sends entries 0 to 3,
    // and each FLOW after the first waits for one acknowledgement
    words.delete();
    words.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 1, 1'b0, 8'd0));
    words.push_back(instr(OP_SEND, 1'b1, 3, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, engine_tag(3, 0, 2)));
    add_istore(1, 0, words);
    words.delete();
    words.push_back(kernel_entry(6, 0, 1, 1'b1, 0, 1'b0, 0, 4'd0, 1));
    add_kernel(1, words);
    values.delete();
    for (int i = 0; i < 4; i++) values.push_back(16'(i + 1));
    add_opstore(1, 0, values);
    add_start();
    send_program();

    // A's word comes late in odd instances and B's in even ones
    add_producer(W1, engine_tag(2, 5, 0), engine_tag(1, 5, 0), 1, 10, 12, 1);
    add_producer(N0, engine_tag(2, 5, 1), engine_tag(2, 6, 0), 1, 10, 12, 0);
    add_producer(N1, engine_tag(3, 5, 0), engine_tag(3, 7, 0), 2, 6, 0);
    add_producer(N1, engine_tag(3, 5, 1), engine_tag(3, 6, 1), 1, 6, 80);

    acks_sent = 0;
    flow_words = 0;
    flow_base = received_count[S1];
    ack_base = sent_count[S1];
    for (int waited = 0; waited < 6000; waited++) begin
      bit busy;
      run_producers(busy);
      while (received_count[S1] - flow_base > flow_words) begin
        // Words of FLOW instance i may leave only after i acknowledgements have gone in
        if (flow_words / 4 > sent_count[S1] - ack_base)
          fail($sformatf("FLOW instance %0d left before its acknowledgement", flow_words / 4));
        flow_words++;
        if (flow_words % 4 == 0) ack_due.push_back(cycle + $urandom_range(30, 90));
      end
      if (ack_due.size() > 0 && cycle >= ack_due[0]) begin
        void'(ack_due.pop_front());
        send_word(S1, ACK_TAG, ack_data(3, 4, 0));
        acks_sent++;
      end
      if (!busy && flow_words == 24 && ack_due.size() == 0) break;
      @(negedge core_clk);
    end
    producers.delete();
    if (flow_words != 24) fail($sformatf("slow consumer got %0d of 24 words", flow_words));
    wait_quiet(2000, "producers and consumers");

    // The same subtract on EE2's other nodes, one late word an instance, so a node that
    // entered CAL before its last arrival would read a stale operand
    for (int n = 1; n < 4; n++) begin
      add_clear_kernels();
      words.delete();
      for (int i = 0; i < 4; i++) words.push_back((i == n) ? kernel_entry(4, 0, 0, 1'b0, 0, 1'b0, 2, 4'b0011, 0) : 32'd0);
      add_kernel(2, words);
      add_start();
      send_program();
      add_producer(W1, engine_tag(2, 5, 0), engine_tag(1, 5, 0), 1, 4, 12, 1);
      add_producer(N0, engine_tag(2, 5, 1), engine_tag(2, 6, 0), 1, 4, 12, 0);
      drive_producers(2000);
      wait_quiet(1000, $sformatf("two producers for node %0d of EE2", n));
    end

    // EE0 sends a sum to its own context 1, which node 1 adds to entry 2 and sends out W0
    add_clear_kernels();
    words.delete();
    words.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, engine_tag(2, 4, 1)));
    words.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 12, 1'b0, 1'b0, 2, 1'b1, engine_tag(0, 4, 1)));
    add_istore(0, 0, words);
    words.delete();
    words.push_back(context_word(12, 1, 1'b0, 8'd0, 1'b0));
    add_context(0, 1, words);
    words.delete();
    words.push_back(kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'b0000, 0));
    words.push_back(kernel_entry(1, 1, 0, 1'b0, 0, 1'b0, 1, 4'b0010, 0));
    add_kernel(0, words);
    values.delete();
    for (int i = 0; i < 3; i++) values.push_back(corner_value());
    add_opstore(0, 0, values);
    add_start();
    send_program();
    wait_quiet(1000, "a result into the engine's own context");

    // Four words into each of four 3-entry contexts of every engine, one context after
    // another, so each context wraps while the others stand at other fill positions. The
    // words come back to back, then three cycles apart, so a fill pointer must also hold
    // its place between words. Before the last pass every context already holds one or two
    // words that no node owns, and writing the context again must return its fill pointer to
    // the base.
    operand_lane = '{W0, S1, W1, N1};
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 2) begin
        add_clear_kernels();
        for (int e = 0; e < 4; e++) begin
          words.delete();
          for (int c = 0; c < 4; c++) words.push_back(context_word(4 + 3 * c, 3, 1'b0, 8'd0, 1'b0));
          add_context(e, 0, words);
        end
        send_program();
        for (int c = 0; c < 4; c++)
          for (int e = 0; e < 4; e++)
            for (int i = 0; i <= (c + e) % 2; i++)
              send_word(operand_lane[e], engine_tag(2 + e % 2, 4 + e / 2, c), corner_value());
        wait_quiet(1000, "words for contexts that no node owns");
      end
      add_clear_kernels();
      for (int e = 0; e < 4; e++) begin
        words.delete();
        words.push_back(instr(OP_ADD, 1'b1, 5, 1'b1, 4, 1'b0, 1'b0, 10, 1'b1, result_tag(e, 2)));
        add_istore(e, 0, words);
        words.delete();
        for (int c = 0; c < 4; c++) words.push_back(context_word(4 + 3 * c, 3, 1'b0, 8'd0, 1'b0));
        add_context(e, 0, words);
        words.delete();
        words.push_back(kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 16, 4'b1111, 0));
        add_kernel(e, words);
      end
      add_start();
      send_program();
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 4; i++) begin
          for (int e = 0; e < 4; e++)
            send_word(operand_lane[e], engine_tag(2 + e % 2, 4 + e / 2, c), corner_value());
          if (pass == 1) wait_cycles(3);
        end
      wait_quiet(1000, (pass == 0) ? "contexts wrapping in turn" :
                       (pass == 1) ? "contexts wrapping in turn, words apart" :
                                     "contexts written again over stored words");
    end

    // A node that runs alone keeps the same pace in every kernel entry of every engine, since
    // the entry only orders the pick among ready nodes. Each instance sends a sum and then one
    // word from its ST block, and the next instance, which waits for no operand, must go to
    // CAL as soon as the block ends.
    for (int n = 0; n < 4; n++) begin
      add_clear_kernels();
      for (int e = 0; e < 4; e++) begin
        words.delete();
        words.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, result_tag(e, 0)));
        words.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 2, 1'b0, 1'b0, 0, 1'b1, result_tag(e, 1)));
        add_istore(e, 0, words);
        words.delete();
        for (int i = 0; i < 4; i++) words.push_back((i == n) ? kernel_entry(4, 0, 0, 1'b0, 1, 1'b1, 0, 4'd0, 0) : 32'd0);
        add_kernel(e, words);
        values.delete();
        for (int i = 0; i < 3; i++) values.push_back(corner_value());
        add_opstore(e, 0, values);
      end
      arrival_log.delete();
      log_arrivals = 1'b1;
      add_start();
      send_program();
      wait_quiet(1000, $sformatf("node %0d alone with an ST block", n));
      log_arrivals = 1'b0;
      for (int e = 0; e < 4; e++) begin
        longint first;
        longint last;
        first = -1;
        last = -1;
        foreach (arrival_log[i])
          if (arrival_log[i].lane == result_lane[e]) begin
            if (first < 0) first = arrival_log[i].cycle;
            last = arrival_log[i].cycle;
          end
        if (first < 0) fail($sformatf("node %0d of EE%0d sent nothing", n, e));
        if (n == 0 && e == 0) pace = last - first;
        else if (last - first != pace)
          fail($sformatf("four instances of node %0d on EE%0d took %0d cycles, node 0 on EE0 %0d", n, e,
                         last - first, pace));
      end
    end
    $display("schedule: four instances of a node alone span %0d cycles in every entry", pace);

    // EE3's node 2 drains a BF16 dot product into entry 9 and its FLOW sends that entry at
    // once, so node 2 may leave DRAIN only when its own drain result is written
    add_clear_kernels();
    words.delete();
    words.push_back(instr(OP_MACBF, 1'b1, 5, 1'b1, 0, 1'b0, 1'b0, 6, 1'b0, 8'd9));
    words.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 9, 1'b0, 1'b0, 0, 1'b1, engine_tag(3, 7, 0)));
    add_istore(3, 0, words);
    words.delete();
    words.push_back(32'd0);
    words.push_back(32'd0);
    words.push_back(kernel_entry(2, 0, 1, 1'b1, 0, 1'b0, 0, 4'b0000, 0));
    add_kernel(3, words);
    values.delete();
    for (int i = 0; i < 12; i++) values.push_back(random_bf16());
    add_opstore(3, 0, values);
    add_start();
    send_program();
    wait_quiet(1000, "FLOW right after a BF16 drain");

    // A node that has not ended may report no node-done event, and a node has not ended while
    // an operation of it waits to issue or a result of it waits in its engine. Node 0 of each
    // engine runs two 32-cycle NOP instances, while the only instruction of another node, granted
    // right behind the first, waits to issue and then stores one word. No node-done event may
    // come before that word has been counted.
    for (int e = 0; e < 4; e++)
      for (int n = 1; n < 4; n++) begin
        add_clear_kernels();
        words.delete();
        words.push_back(instr(OP_NOP, 1'b1, 31, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        words.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, gb_tag(e / 2, e % 2)));
        add_istore(e, 0, words);
        words.delete();
        for (int i = 0; i < 4; i++)
          words.push_back((i == 0) ? kernel_entry(2, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0) :
                          (i == n) ? kernel_entry(1, 1, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0) : 32'd0);
        add_kernel(e, words);
        add_start();
        send_program();
        done_needs_stored = tile.stored_words;
        wait_quiet(1000, $sformatf("node %0d of EE%0d behind a NOP", n, e));
      end

    // EE2 stores 15 results through channel 1 while E1 takes nothing. Six leave on the lane's
    // credits and the buffers on the way take eight, so the last one waits in the engine after
    // the node's only instruction has issued. Four rounds leave it in each place of the engine's
    // four-entry result queue in turn.
    add_clear_kernels();
    words.delete();
    words.push_back(instr(OP_ADD, 1'b1, 14, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, gb_tag(1, 1)));
    add_istore(2, 0, words);
    words.delete();
    words.push_back(kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
    add_kernel(2, words);
    for (int round = 0; round < 4; round++) begin
      rx_hold[E1] = 1'b1;
      add_start();
      send_program();
      done_needs_stored = tile.stored_words;
      wait_cycles(150);
      if (sts_seen[STS_STORED] >= done_needs_stored) fail("every result was counted while E1 was held");
      rx_hold[E1] = 1'b0;
      wait_quiet(1000, "node done behind its stored words");
    end

    // The same with a SEND in the ST block of each engine while the channel's lane takes
    // nothing. Six words leave on the lane's credits and the local port takes two, and the
    // words of EE0 and EE2 find six more places in the router that they cross, so the last
    // word waits in the send unit after the block's only instruction has been handed over.
    values.delete();
    for (int i = 0; i < 16; i++) values.push_back(16'($urandom));
    for (int e = 0; e < 4; e++) add_opstore(e, 0, values);
    for (int e = 0; e < 4; e++) begin
      add_clear_kernels();
      words.delete();
      words.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      words.push_back(instr(OP_SEND, 1'b1, (e % 2 == 1) ? 8 : 14, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1,
                            gb_tag(e / 2, e % 2)));
      add_istore(e, 0, words);
      words.delete();
      words.push_back(kernel_entry(1, 0, 0, 1'b0, 1, 1'b1, 0, 4'd0, 0));
      add_kernel(e, words);
      rx_hold[(e < 2) ? E0 : E1] = 1'b1;
      add_start();
      send_program();
      done_needs_stored = tile.stored_words;
      wait_cycles(60);
      if (sts_seen[STS_STORED] >= done_needs_stored)
        fail($sformatf("every SEND word of EE%0d was counted while its lane was held", e));
      rx_hold[(e < 2) ? E0 : E1] = 1'b0;
      wait_quiet(1000, "node done behind the words of its SEND");
    end

    // A BF16 drain result that meets an ALU result at W waits in the held register, and the
    // drain result of another node comes in behind it in the next cycle. The held result must
    // keep its own node. Node 0 of each engine leaves sums for a held west lane on the lane, in
    // the routers and in three places of the engine's result queue. Node 1's one-MAC dot
    // product then goes to a GB channel and waits in the queue behind them, while node 2 runs
    // a one-MAC dot product and eight sums into the store, one sum meeting node 1's drain
    // result, and then idles. Node 1 may end only after its word is counted.
    for (int e = 0; e < 4; e++) begin
      int west;
      int room;
      west = (e / 2 == 0) ? W0 : W1;
      room = (e % 2 == 0) ? 8 : 14;        // local port and lane, and for EE1 and EE3 a west buffer
      add_clear_kernels();
      words.delete();
      words.push_back(instr(OP_ADD, 1'b1, room + 2, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, engine_tag(0, 4 + e / 2, 0)));
      words.push_back(instr(OP_MACBF, 1'b1, 0, 1'b0, 2, 1'b0, 1'b0, 3, 1'b1, gb_tag(e / 2, e % 2)));
      words.push_back(instr(OP_MACBF, 1'b0, 0, 1'b0, 2, 1'b0, 1'b0, 3, 1'b0, 8'd14));
      words.push_back(instr(OP_ADD, 1'b0, 7, 1'b0, 0, 1'b0, 1'b0, 1, 1'b0, 8'd12));
      for (int i = 0; i < 3; i++) words.push_back(instr(OP_NOP, i == 2, 31, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      add_istore(e, 0, words);
      words.delete();
      words.push_back(kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      words.push_back(kernel_entry(1, 1, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      words.push_back(kernel_entry(1, 2, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      add_kernel(e, words);
      values.delete();
      values.push_back(16'($urandom));
      values.push_back(16'($urandom));
      values.push_back(random_bf16());
      values.push_back(random_bf16());
      add_opstore(e, 0, values);
      rx_hold[west] = 1'b1;
      add_start();
      send_program();
      done_needs_stored = tile.stored_words;
      wait_cycles(60);
      rx_hold[west] = 1'b0;
      wait_quiet(1000, $sformatf("held drain result of EE%0d", e));
    end
    $display("schedule: held drain results kept their nodes on every engine");

    // An instruction that pops the empty stream holds the issue, while the rest of its block
    // waits in the fetch queue. The whole block must still issue, and the node may end only
    // once the words of its last instruction are counted. Each engine runs a block of five and
    // one of six instructions, the last with eight repeats, and the stream word comes 40 cycles
    // after START.
    for (int e = 0; e < 4; e++)
      for (int length = 5; length <= 6; length++) begin
        int n;
        n = (length == 5) ? e : 3 - e;
        add_clear_kernels();
        words.delete();
        words.push_back(instr(OP_SUB, 1'b0, 0, 1'b0, 0, 1'b1, 1'b0, 0, 1'b1, gb_tag(e / 2, e % 2)));
        for (int i = 1; i < length - 1; i++)
          words.push_back(instr(OP_ADD, 1'b0, 0, 1'b0, i, 1'b0, 1'b0, i + 1, 1'b1, gb_tag(e / 2, e % 2)));
        words.push_back(instr(OP_ADD, 1'b1, 7, 1'b1, 0, 1'b0, 1'b0, 8, 1'b1, gb_tag(e / 2, e % 2)));
        add_istore(e, 0, words);
        words.delete();
        for (int i = 0; i < 4; i++) words.push_back((i == n) ? kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0) : 32'd0);
        add_kernel(e, words);
        values.delete();
        for (int i = 0; i < 16; i++) values.push_back(corner_value());
        add_opstore(e, 0, values);
        for (int s = 0; s < 4; s++) add_shift(s, 0, s == e);
        add_start();
        send_program();
        wait_cycles(40);
        send_word((e % 2 == 0) ? S0 : S1, broadcast_tag(), 16'($urandom));
        while (!senders_empty()) @(negedge core_clk);
        done_needs_stored = tile.stored_words;
        wait_quiet(1000, $sformatf("block of %0d behind a stream pop on node %0d of EE%0d", length, n, e));
      end
    $display("schedule: blocks of five and six issued whole behind a stream pop");
    done_needs_stored = -1;
  endtask

  // MESH
  typedef struct {
    int lane;
    logic [7:0] tag;
    logic [15:0] data;
  } route_case_t;

  route_case_t routes[$];

  task automatic add_route(int lane, logic [7:0] tag, logic [15:0] data = 16'h0000);
    route_case_t item;
    item.lane = lane;
    item.tag = tag;
    item.data = data;
    routes.push_back(item);
  endtask

  // Words that pass tile (1,2) in every direction that negative-first routing allows
  task automatic tile_routes();
    routes.delete();
    add_route(W0, engine_tag(2, 6, 0));
    add_route(W1, engine_tag(2, 7, 1));
    add_route(W0, engine_tag(3, 6, 2));
    add_route(W0, gb_tag(0, 1));
    add_route(W1, gb_tag(1, 2));
    add_route(W1, gb_tag(0, 3));
    add_route(E0, engine_tag(0, 4, 0));
    add_route(E0, engine_tag(2, 0, 1));
    add_route(E0, engine_tag(3, 0, 2));
    add_route(E0, engine_tag(3, 7, 3));
    add_route(E0, engine_tag(2, 6, 3));
    add_route(E1, engine_tag(0, 5, 0));
    add_route(E1, engine_tag(3, 1, 1));
    add_route(E1, engine_tag(1, 0, 2));
    add_route(E1, engine_tag(2, 7, 0));
    add_route(N0, engine_tag(2, 0, 0));
    add_route(N0, engine_tag(0, 5, 1));
    add_route(N0, engine_tag(0, 4, 2));
    add_route(N0, gb_tag(1, 0));
    add_route(N1, engine_tag(3, 0, 1));
    add_route(N1, engine_tag(1, 5, 2));
    add_route(N1, gb_tag(0, 2));
    add_route(S0, engine_tag(2, 7, 3));
    add_route(S1, engine_tag(3, 7, 0));
    add_route(S1, gb_tag(0, 0));
    add_route(S1, gb_tag(1, 1));
    add_route(W0, ACK_TAG, ack_data(3, 7, 1));
    add_route(N1, ACK_TAG, ack_data(0, 0, 2));
    add_route(E1, ACK_TAG, ack_data(1, 4, 3));
    add_route(E0, ACK_TAG, ack_data(2, 6, 1));
    add_route(E0, ACK_TAG, ack_data(3, 7, 2));
    add_route(N1, ACK_TAG, ack_data(3, 1, 2));
    add_route(E1, ACK_TAG, ack_data(3, 0, 1));
    add_route(S0, {3'd7, 3'd6, 2'd3}, {8'h5A, ack_data(2, 7, 0)});
  endtask

  task automatic stream_consumers(int instances, logic [3:0] op);
    logic [31:0] words[$];
    logic [15:0] values[$];
    add_clear_kernels();
    for (int e = 0; e < 4; e++) begin
      words.delete();
      words.push_back(instr(op, 1'b1, 15, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1, gb_tag(e / 2, e % 2)));
      add_istore(e, 0, words);
      words.delete();
      words.push_back(kernel_entry(instances, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      add_kernel(e, words);
      values.delete();
      for (int i = 0; i < 16; i++) values.push_back(corner_value());
      add_opstore(e, 0, values);
      add_shift(e, $urandom_range(0, 8), 1'b1);
    end
    add_start();
    send_program();
  endtask

  // The stream of the tree enters tile (1,2) from the south in both columns. Broadcast words
  // from the notch and from the north are off the tree and must be dropped where they enter.
  task automatic send_stream(int words, bit bf16, bit off_tree);
    logic [15:0] value;
    for (int i = 0; i < words; i++) begin
      value = bf16 ? random_bf16() : 16'($urandom);
      send_word(S0, broadcast_tag(2'(i)), value);
      send_word(S1, broadcast_tag(2'(i)), value);
      if (off_tree) begin
        send_word(E0, broadcast_tag(2'(i)), 16'($urandom));
        send_word(N1, broadcast_tag(2'(i)), 16'($urandom));
      end
    end
  endtask

  // Acknowledgements pile up behind a held lane in the acknowledgement buffers on their way,
  // then leave with their targets intact. Where the two streams share a router output they
  // take it in turn, so after the release neither stream may arrive twice in a row while both
  // still wait. The receiver then stalls, so that the output also idles between grants.
  task automatic acks_behind_held(int held, int lane_a, int x_a, int y_a, int lane_b, int x_b, int y_b);
    int run;
    int longest;
    string order;

    rx_hold[held] = 1'b1;
    for (int i = 0; i < 3 * RX_CREDITS; i++) begin
      send_word(lane_a, ACK_TAG, ack_data(x_a, y_a, i % 4));
      send_word(lane_b, ACK_TAG, ack_data(x_b, y_b, i % 4));
    end
    wait_cycles(80);
    if (senders_empty()) fail($sformatf("acknowledgements for held %s were all taken", lane_name(held)));

    order_targets.delete();
    order_lane = held;
    rx_stall_percent[held] = 50;
    rx_hold[held] = 1'b0;
    wait_quiet(600, $sformatf("acknowledgements behind held %s", lane_name(held)));
    rx_stall_percent[held] = 0;
    order_lane = -1;

    // At most RX_CREDITS words of each stream left before the release, so both streams still
    // wait for the next 2 * RX_CREDITS
    run = 0;
    longest = 0;
    order = "";
    for (int i = 0; i < 2 * RX_CREDITS; i++) begin
      run = (i > 0 && order_targets[i][7:2] == order_targets[i - 1][7:2]) ? run + 1 : 1;
      if (run > longest) longest = run;
      order = {order, (order_targets[i][7:2] == {3'(x_a), 3'(y_a)}) ? "a" : "b"};
    end
    $display("acknowledgements from %s (a) and %s (b) left %s as %s", lane_name(lane_a), lane_name(lane_b),
             lane_name(held), order);
    if (longest > 1)
      fail($sformatf("acknowledgements from %s and %s did not take turns at %s: %s", lane_name(lane_a),
                     lane_name(lane_b), lane_name(held), order));
  endtask

  task automatic test_mesh();
    int latency;
    int hops;
    int in_x;
    int in_y;
    int out_x;
    int out_y;
    string mistimed_routes;
    int initial_credits[LANES];
    int burst_start;
    longint first_cycle;

    watchdog_cycle = 60000;
    bring_up(1, 2);
    add_mode(0);
    add_clear_kernels();
    send_program();
    wait_cycles(40);
    for (int k = 0; k < LANES; k++) begin
      initial_credits[k] = credits_seen[k];
      if (initial_credits[k] != RX_CREDITS)
        fail($sformatf("lane %s gave %0d credits, not %0d", lane_name(k), initial_credits[k], RX_CREDITS));
    end
    $display("mesh: initial credits %p", initial_credits);

    // Latency of a lone word in every direction. A route of another latency is reported at the
    // end, so that the traffic below still runs.
    mistimed_routes = "";
    tile_routes();
    foreach (routes[i]) begin
      int out_lane;
      int received_before[LANES];
      for (int k = 0; k < LANES; k++) received_before[k] = received_count[k];
      send_word(routes[i].lane, routes[i].tag, routes[i].data);
      wait_quiet(100, "lone word");
      out_lane = -1;
      for (int k = 0; k < LANES; k++) if (received_count[k] != received_before[k]) out_lane = k;
      latency = int'(last_receive_cycle[out_lane] - last_send_cycle[routes[i].lane]) - 1;

      // The port register, then one cycle at each router of the shortest path between the
      // engines at the two lanes, which negative-first routing always takes
      lane_engine(tile.tx, tile.ty, routes[i].lane / 2, routes[i].lane % 2, in_x, in_y);
      lane_engine(tile.tx, tile.ty, out_lane / 2, out_lane % 2, out_x, out_y);
      hops = ((in_x > out_x) ? in_x - out_x : out_x - in_x) + ((in_y > out_y) ? in_y - out_y : out_y - in_y);
      if (latency != 2 + hops)
        mistimed_routes = {mistimed_routes, $sformatf(" %s to %s (tag %h) in %0d cycles, not %0d,",
                                                      lane_name(routes[i].lane), lane_name(out_lane), routes[i].tag,
                                                      latency, 2 + hops)};
      $display("mesh: %s %h to %s in %0d cycles", lane_name(routes[i].lane), routes[i].tag, lane_name(out_lane),
               latency);
    end

    // Acknowledgements from two lanes meet at one router output: northward at (3,4) from the
    // south and the east, northward at (3,5) from the west and the east, southward at (3,4)
    // from the north and the east, and southward at (2,5) from the north and the east
    acks_behind_held(N1, S1, 3, 6, E0, 3, 7);
    acks_behind_held(N1, W1, 3, 6, E1, 3, 7);
    acks_behind_held(S1, N1, 3, 1, E0, 3, 2);
    acks_behind_held(S0, N0, 2, 3, E1, 2, 2);

    // One word a cycle through one and through three routers
    for (int pass = 0; pass < 2; pass++) begin
      int in_lane;
      int out_lane;
      logic [7:0] tag;
      in_lane = (pass == 0) ? W0 : E0;
      out_lane = (pass == 0) ? N0 : N1;
      tag = (pass == 0) ? engine_tag(2, 6, 1) : engine_tag(3, 7, 2);
      burst_start = received_count[out_lane];
      first_cycle = -1;
      for (int i = 0; i < 48; i++) send_word(in_lane, tag, 16'(i));
      while (received_count[out_lane] < burst_start + 48) begin
        @(negedge core_clk);
        if (received_count[out_lane] == burst_start + 1 && first_cycle < 0) first_cycle = last_receive_cycle[out_lane];
      end
      if (last_receive_cycle[out_lane] - first_cycle != 47)
        fail($sformatf("48 words from %s took %0d cycles at %s", lane_name(in_lane),
                       last_receive_cycle[out_lane] - first_cycle + 1, lane_name(out_lane)));
      wait_quiet(200, "burst");
    end

    // Random traffic in every direction against stalling receivers, with a broadcast stream
    // that every engine consumes and broadcast words off the tree that none may see
    set_senders(30);
    set_receivers(60);
    stream_consumers(6, OP_MAC8);
    send_stream(6 * 16, 1'b0, 1'b1);
    for (int i = 0; i < 1500; i++) begin
      int pick;
      pick = $urandom_range(0, routes.size() - 1);
      send_word(routes[pick].lane, routes[pick].tag,
                (tag_kind(routes[pick].tag) == TAG_ACK) ? routes[pick].data : 16'($urandom));
      if (i % 300 == 299) begin
        int k;
        k = $urandom_range(0, LANES - 1);
        rx_hold[k] = 1'b1;
        wait_cycles(60);
        rx_hold[k] = 1'b0;
      end
    end
    wait_quiet(20000, "random mesh traffic");

    // Broadcast words from the north and the notch first, which must all be dropped, then the
    // stream from the south
    set_receivers(30);
    stream_consumers(4, OP_MACBF);
    for (int i = 0; i < 4 * 16; i++) begin
      send_word(N0, broadcast_tag(2'(i)), random_bf16());
      send_word(N1, broadcast_tag(2'(i)), random_bf16());
      send_word(E0, broadcast_tag(2'(i)), random_bf16());
      send_word(E1, broadcast_tag(2'(i)), random_bf16());
    end
    wait_cycles(200);
    send_stream(4 * 16, 1'b1, 1'b0);
    wait_quiet(4000, "broadcast off the tree, then from the south");

    set_senders(0);
    set_receivers(0);
    wait_cycles(20);
    for (int k = 0; k < LANES; k++)
      if (send_credit[k] + int'(send_credit_reg[k]) != initial_credits[k])
        fail($sformatf("lane %s holds %0d credits after the traffic, %0d before", lane_name(k),
                       send_credit[k] + int'(send_credit_reg[k]), initial_credits[k]));
    if (mistimed_routes != "") fail($sformatf("lone words took other than a cycle a router:%s", mistimed_routes));
  endtask

  // CONFIGURATION AND STATUS
  task automatic waiting_program(int shift, logic [15:0] b0, logic [15:0] b1, logic [31:0] operation);
    logic [31:0] words[$];
    logic [15:0] values[$];
    add_clear_kernels();
    words.push_back(operation);
    add_istore(0, 0, words);
    words.delete();
    words.push_back(context_word(0, 2, 1'b0, engine_tag(1, 4, 0), 1'b0));
    add_context(0, 0, words);
    words.delete();
    words.push_back(kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 2, 4'b0001, 0));
    add_kernel(0, words);
    values.push_back(b0);
    values.push_back(b1);
    add_opstore(0, 4, values);
    add_shift(0, shift);
  endtask

  task automatic test_config();
    int refused_before;
    int channel_before;
    int done_before;
    int waited;
    logic [31:0] words[$];
    logic [15:0] values[$];

    watchdog_cycle = 20000;
    bring_up(1, 2);

    // Events from the tiles to the north arrive on sts_in and must pass in the next cycle
    sts_traffic_percent = 30;

    add_mode(0);
    waiting_program(1, 16'h0003, 16'h0005,
                    instr(OP_MAC8, 1'b1, 1, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, engine_tag(0, 4, 3)));
    add_start();
    send_program();

    // The node waits for two words, so every write below is refused and changes nothing
    waiting_program(5, 16'h0100, 16'h0200,
                    instr(OP_ADD, 1'b1, 1, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, engine_tag(0, 4, 2)));
    add_mode(2);
    add_start();
    program_words.push_back(chain_header(CFG_ISTORE, 1, 1'b0, 0, 0, 1, 8'd0));
    program_words.push_back(32'h8765_4321);
    program_words.push_back(chain_header(4'd9, 2, 1'b0, 0, 0, 2, 8'd0));
    program_words.push_back(32'hFFFF_FFFF);
    program_words.push_back(32'h0000_0000);
    program_words.push_back(coord_word(3, 1));
    program_words.push_back(chain_header(CFG_OPSTORE, 0, 1'b1, 0, 4, 1, 8'd0));
    program_words.push_back(32'h0000_7777);
    refused_before = tile.refused;
    send_program();
    if (tile.refused - refused_before != 12)
      fail($sformatf("model refused %0d headers, expected 12", tile.refused - refused_before));

    send_word(W0, engine_tag(2, 4, 0), 16'h0002);
    send_word(W0, engine_tag(2, 4, 0), 16'h0004);
    wait_quiet(1000, "program kept through refused writes");

    // Idle again: the same writes are now taken
    waiting_program(5, 16'h0100, 16'h0200,
                    instr(OP_ADD, 1'b1, 1, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, engine_tag(0, 4, 2)));
    program_words.push_back(chain_header(CFG_OPSTORE, 0, 1'b1, 0, 5, 1, 8'd0));
    program_words.push_back(32'h0000_0777);
    add_start();
    send_program();
    send_word(W0, engine_tag(2, 4, 0), 16'h0010);
    send_word(W0, engine_tag(2, 4, 0), 16'h0020);
    wait_quiet(1000, "program after idle writes");
    sts_traffic_percent = 0;
    wait_quiet(1000, "status path");
    $display("config: %0d own refused events, %0d forwarded events", sts_seen[STS_REFUSED],
             sts_inserted[0] + sts_inserted[1] + sts_inserted[2] + sts_inserted[3]);

    // Partial counts go out after 15 cycles without a new word, long before the node ends.
    // Each engine stores one sum and then idles through three 32-cycle NOPs.
    add_mode(0);
    add_clear_kernels();
    for (int e = 0; e < 4; e++) begin
      words.delete();
      words.push_back(instr(OP_ADD, 1'b0, 0, 1'b0, 4, 1'b0, 1'b0, 5, 1'b1, gb_tag(e / 2, e % 2)));
      for (int i = 0; i < 3; i++) words.push_back(instr(OP_NOP, i == 2, 31, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      add_istore(e, 0, words);
      words.delete();
      words.push_back(kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      add_kernel(e, words);
      values.delete();
      values.push_back(16'($urandom));
      values.push_back(16'($urandom));
      add_opstore(e, 4, values);
    end
    channel_before = received_count[E0] + received_count[E1];
    done_before = sts_seen[STS_NODE_DONE];
    add_start();
    send_program();
    while (received_count[E0] + received_count[E1] < channel_before + 4) @(negedge core_clk);
    waited = 0;
    while (sts_seen[STS_STORED] != tile.stored_words || sts_seen[STS_CHANNEL] != tile.channel_words) begin
      if (waited++ == QUIET_REPORT_CYCLES)
        fail($sformatf("%0d cycles after the last word, %0d of %0d stored and %0d of %0d channel words reported",
                       QUIET_REPORT_CYCLES, sts_seen[STS_STORED], tile.stored_words, sts_seen[STS_CHANNEL],
                       tile.channel_words));
      @(negedge core_clk);
    end
    if (sts_seen[STS_NODE_DONE] != done_before) fail("a node ended before its NOPs");
    $display("config: partial counts reported %0d cycles after the last word", waited);
    wait_quiet(1000, "partial counts ahead of node-done events");
  endtask

  // RESET
  task automatic reset_traffic(int broadcast_words);
    stream_consumers(broadcast_words / 16, OP_MACBF);
    send_stream(broadcast_words, 1'b1, 1'b0);
    tile_routes();
    for (int i = 0; i < 200; i++) begin
      int pick;
      pick = $urandom_range(0, routes.size() - 1);
      send_word(routes[pick].lane, routes[pick].tag,
                (tag_kind(routes[pick].tag) == TAG_ACK) ? routes[pick].data : 16'($urandom));
    end
  endtask

  // Coordinates come the given cycles after the first cycle out of reset, while a mesh word
  // waits at two edges from the start
  // A word on W0 for (2, 6) and a credit pulse on N0 arrive `stale` cycles out of reset, as from
  // a neighbour that has not yet been reset. The word must vanish, and with N0 held the tile
  // may then send no more than its real credits allow.
  task automatic coordinates_after_reset(int delay, int stale);
    int held;
    reset_tile(5, 1, 2);
    send_word(W0, engine_tag(2, 6, 0), 16'h5A5A);
    send_word(E1, engine_tag(0, 5, 1), 16'hA5A5);
    stale_word_lane = W0;
    stale_credit_lane = N0;
    stale_at = stale;
    release_reset();
    wait_cycles(delay);
    add_coord(1, 2);
    add_mode(0);
    send_program();
    wait_cycles(30);
    stale_at = -1;
    for (int k = 0; k < LANES; k++)
      if (first_credit_cycle[k] < 0)
        fail($sformatf("lane %s returned no credit after coordinates sent %0d cycles after reset", lane_name(k),
                       delay));
    wait_quiet(200, "first words after reset");

    rx_hold[N0] = 1'b1;
    held = received_count[N0];
    for (int i = 0; i < RX_CREDITS + 2; i++) send_word(W0, engine_tag(2, 6, 0), 16'(i));
    wait_cycles(60);
    if (received_count[N0] - held != RX_CREDITS - 1)
      fail($sformatf("N0 took %0d data words on %0d credits after a credit pulse %0d cycles out of reset",
                     received_count[N0] - held, RX_CREDITS, stale));
    rx_hold[N0] = 1'b0;
    wait_quiet(200, "words for a held lane after reset");
    $display("reset: coordinates %0d cycles after release, first credit %0d cycles after them", delay,
             first_credit_cycle[W0] - coord_cycle);
  endtask

  task automatic test_reset();
    int lengths[4];
    lengths = '{1, 2, 7, 20};
    watchdog_cycle = 40000;
    coordinates_after_reset(15, 1);
    coordinates_after_reset(3, 3);
    coordinates_after_reset(1, 5);

    // Reset in the middle of traffic, then the same again from clean state
    foreach (lengths[i]) begin
      set_senders(10);
      set_receivers(20);
      reset_traffic(64);
      wait_cycles($urandom_range(40, 120));
      if (expected_total() == 0) fail("no traffic in flight at the reset");
      bring_up(1, 2, lengths[i]);
      add_mode(0);
      send_program();
      reset_traffic(32);
      wait_quiet(6000, $sformatf("traffic after a %0d-cycle reset", lengths[i]));
    end
    set_senders(0);
    set_receivers(0);

    // The chain sends coordinates right behind the reset
    coordinates_after_reset(0, 2);
  endtask

  // TILE (2,1) ON THE SOUTH EDGE OF THE NOTCH
  // North lanes are channels 4 and 5. EE0 (4,2), EE1 (5,2), EE2 (4,3), EE3 (5,3). The tree
  // enters from the east at (5,3) and leaves west at (4,3) and south at both columns. EE0 runs
  // no node and keeps its stream enable clear, so it must pass the stream on untouched.
  task automatic test_notch_h();
    logic [31:0] words[$];
    logic [15:0] values[$];

    watchdog_cycle = 30000;
    bring_up(2, 1);
    add_mode(0);
    add_clear_kernels();
    for (int e = 0; e < 4; e++) begin
      words.delete();
      words.push_back(instr(OP_MAC8, 1'b1, 15, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1, gb_tag(4 + e % 2, e / 2)));
      add_istore(e, 0, words);
      words.delete();
      if (e != 0) words.push_back(kernel_entry(12, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      add_kernel(e, words);
      values.delete();
      for (int i = 0; i < 16; i++) values.push_back(16'($urandom));
      add_opstore(e, 0, values);
      add_shift(e, e, e != 0);
    end
    add_start();
    send_program();

    // Broadcast words from channels 4 and 5 and from the west first, all off the tree, then
    // the stream from the east. W1 is held for a while during the stream, so that the tree
    // backs up from the west lane into (5,3).
    set_receivers(20);
    for (int i = 0; i < 64; i++) begin
      send_word(N0, broadcast_tag(2'(i)), 16'($urandom));
      send_word(N1, broadcast_tag(2'(i)), 16'($urandom));
      send_word(W0, broadcast_tag(2'(i)), 16'($urandom));
      send_word(W1, broadcast_tag(2'(i)), 16'($urandom));
    end
    wait_cycles(200);
    for (int i = 0; i < 12 * 16; i++) send_word(E1, broadcast_tag(2'(i)), 16'($urandom));
    wait_cycles(30);
    rx_hold[W1] = 1'b1;
    wait_cycles(60);
    rx_hold[W1] = 1'b0;

    // Unicast and GB words through the tile
    for (int i = 0; i < 200; i++) begin
      case ($urandom_range(0, 5))
        0: send_word(W0, engine_tag(6, 2, 0), 16'($urandom));
        1: send_word(W1, gb_tag(4, 1), 16'($urandom));
        2: send_word(S1, gb_tag(5, 2), 16'($urandom));
        3: send_word(E0, engine_tag(0, 2, 3), 16'($urandom));
        4: send_word(E1, engine_tag(4, 0, 1), 16'($urandom));
        default: send_word(W1, engine_tag(7, 3, 2), 16'($urandom));
      endcase
    end
    wait_quiet(8000, "tile (2,1)");
    set_receivers(0);

    // Operands for EE1 (5,2) and EE3 (5,3), whose x is above 3, from the south and from the
    // east in turn. A node on each engine adds one to its operand and sends the sum west. A hop
    // takes one cycle, so the south operand of EE1 must take as long as the east one, and that
    // of EE3, which crosses EE1 as well, one cycle more.
    add_clear_kernels();
    for (int e = 1; e < 4; e += 2) begin
      words.delete();
      words.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, engine_tag(3, 2 + e / 2, 0)));
      add_istore(e, 0, words);
      words.delete();
      words.push_back(context_word(0, 1, 1'b0, 8'd0, 1'b0));
      add_context(e, 0, words);
      words.delete();
      words.push_back(kernel_entry(4, 0, 0, 1'b0, 0, 1'b0, 1, 4'b0001, 0));
      add_kernel(e, words);
      values.delete();
      values.push_back(16'd0);
      values.push_back(16'd1);
      add_opstore(e, 0, values);
    end
    add_start();
    send_program();
    for (int e = 1; e < 4; e += 2) begin
      int out_lane;
      int east_lane;
      int latency[4];
      out_lane = (e == 1) ? W0 : W1;
      east_lane = (e == 1) ? E0 : E1;
      for (int i = 0; i < 4; i++) begin
        int in_lane;
        int sums_before;
        int waited;
        in_lane = (i % 2 == 0) ? S1 : east_lane;
        sums_before = received_count[out_lane];
        send_word(in_lane, engine_tag(5, 2 + e / 2, 0), 16'($urandom));
        waited = 0;
        while (received_count[out_lane] == sums_before) begin
          @(negedge core_clk);
          if (++waited > 200) fail($sformatf("no sum from EE%0d for an operand from %s", e, lane_name(in_lane)));
        end
        latency[i] = int'(last_receive_cycle[out_lane] - last_send_cycle[in_lane]);
        wait_cycles(20);
      end
      $display("notch_h: operand to sum on EE%0d, %0d and %0d cycles from S1, %0d and %0d from %s", e,
               latency[0], latency[2], latency[1], latency[3], lane_name(east_lane));
      if (latency[0] != latency[2] || latency[1] != latency[3] || latency[0] != latency[1] + e / 2)
        fail($sformatf("operands for EE%0d took %0d and %0d cycles from S1, %0d and %0d from %s", e, latency[0],
                       latency[2], latency[1], latency[3], lane_name(east_lane)));
    end
    wait_quiet(300, "operands for x = 5");

    // Acknowledgements from channel 5 turn east at (5,2) and meet those from the west there
    acks_behind_held(E0, N1, 6, 2, W0, 7, 2);
  endtask

  // ACKNOWLEDGEMENT LANE
  // EE1 (3,4) takes 16-word dot products from the stream on S1, and its FLOW sends each to
  // channel 0, waiting for one acknowledgement before every FLOW but the first. It pops nothing
  // while it waits, so its stream buffer and the S1 buffer fill with broadcast words. The bench
  // acknowledges each FLOW word 40 cycles after it arrives, on S1, on the credit that data
  // words leave free. EE3 above takes the same dot products from the stream and keeps up.
  // EE0 runs the same FLOW rule on node 0 without a stream, and is acknowledged on W0.
  task automatic test_ack_lane();
    logic [31:0] words[$];
    logic [15:0] values[$];
    int flow_lane[2];
    int ack_lane[2];
    logic [15:0] ack_target[2];
    int flow_words[2];
    int acks_sent[2];
    longint ack_due[2][$];

    watchdog_cycle = 20000;
    bring_up(1, 2);
    add_mode(0);
    add_clear_kernels();
    // EE3 pops the stream and waits for an acknowledgement before each FLOW but the first. The
    // acknowledgements enter at S1 and cross EE1's north link, which carries the stream to EE3,
    // so they need the credit that data words leave free on a link between routers.
    words.push_back(instr(OP_MAC8, 1'b1, 15, 1'b1, 0, 1'b1, 1'b0, 0, 1'b0, 8'd15));
    words.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 15, 1'b0, 1'b0, 0, 1'b1, gb_tag(0, 1)));
    add_istore(3, 0, words);
    words.delete();
    words.push_back(kernel_entry(4, 0, 1, 1'b1, 0, 1'b0, 0, 4'd0, 1));
    add_kernel(3, words);
    words.delete();
    words.push_back(instr(OP_MAC8, 1'b1, 15, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1, result_tag(0, 0)));
    add_istore(1, 0, words);
    words.delete();
    words.push_back(kernel_entry(4, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
    add_kernel(1, words);
    for (int e = 1; e < 4; e += 2) begin
      values.delete();
      for (int i = 0; i < 16; i++) values.push_back(16'($urandom));
      add_opstore(e, 0, values);
    end

    // EE0 node 0, an empty CAL block and a FLOW of one word south
    words.delete();
    words.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
    words.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 15, 1'b0, 1'b0, 0, 1'b1, engine_tag(2, 0, 1)));
    add_istore(0, 0, words);
    words.delete();
    words.push_back(kernel_entry(4, 0, 1, 1'b1, 0, 1'b0, 0, 4'd0, 1));
    add_kernel(0, words);
    values.delete();
    values.push_back(16'($urandom));
    add_opstore(0, 15, values);

    for (int e = 0; e < 4; e++) add_shift(e, 2, e % 2 == 1);
    add_start();
    send_program();

    flow_lane[0] = E0;
    ack_lane[0] = S1;
    ack_target[0] = ack_data(3, 5, 0);
    flow_lane[1] = S0;
    ack_lane[1] = W0;
    ack_target[1] = ack_data(2, 4, 0);
    for (int i = 0; i < 4 * 16; i++) send_word(S1, broadcast_tag(2'(i)), 16'($urandom));
    for (int f = 0; f < 2; f++) begin
      flow_words[f] = 0;
      acks_sent[f] = 0;
    end
    for (int waited = 0; waited < 4000; waited++) begin
      for (int f = 0; f < 2; f++) begin
        while (received_count[flow_lane[f]] > flow_words[f]) begin
          if (flow_words[f] > acks_sent[f])
            fail($sformatf("FLOW word %0d on %s left before its acknowledgement", flow_words[f],
                           lane_name(flow_lane[f])));
          flow_words[f]++;
          if (flow_words[f] < 4) ack_due[f].push_back(cycle + 40);
        end
        if (ack_due[f].size() > 0 && cycle >= ack_due[f][0]) begin
          void'(ack_due[f].pop_front());
          send_word(ack_lane[f], ACK_TAG, ack_target[f]);
          acks_sent[f]++;
        end
      end
      if (flow_words[0] == 4 && flow_words[1] == 4) break;
      @(negedge core_clk);
    end
    for (int f = 0; f < 2; f++)
      if (flow_words[f] != 4) fail($sformatf("%0d of 4 FLOW words on %s", flow_words[f], lane_name(flow_lane[f])));
    wait_quiet(2000, "acknowledgements behind broadcast words");
    $display("ack_lane: %0d of %0d acknowledgements went in on the last credit, behind waiting broadcast words",
             acks_on_last_credit[S1], acks_sent[0]);
    if (acks_on_last_credit[S1] == 0) fail("no acknowledgement met a full S1 buffer");
  endtask

  // ROUTED RESULT RATE
  // One node on EE0 sends seven results to the west neighbour, whose lane returns a credit every
  // cycle. The results of each stream must leave the tile in consecutive cycles.
  task automatic routed_stream(string what, logic [31:0] block[$], logic [15:0] values[$], output bit paced);
    logic [31:0] words[$];
    longint first;
    int count;
    string offsets;

    add_clear_kernels();
    add_istore(0, 0, block);
    words.push_back(kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
    add_kernel(0, words);
    add_opstore(0, 0, values);
    arrival_log.delete();
    log_arrivals = 1'b1;
    add_start();
    send_program();
    wait_quiet(1000, what);
    log_arrivals = 1'b0;

    first = -1;
    count = 0;
    offsets = "";
    paced = 1'b1;
    foreach (arrival_log[i]) begin
      if (arrival_log[i].lane != W0) continue;
      if (first < 0) first = arrival_log[i].cycle;
      offsets = {offsets, $sformatf(" %0d", arrival_log[i].cycle - first)};
      if (arrival_log[i].cycle - first != count) paced = 1'b0;
      count++;
    end
    if (count != 7) paced = 1'b0;
    $display("routed_rate: %s results at cycles%s from the first", what, offsets);
  endtask

  task automatic test_routed_rate();
    logic [31:0] words[$];
    logic [15:0] values[$];
    logic [7:0] tag;
    bit paced[3];

    watchdog_cycle = 20000;
    tag = result_tag(0, 1);
    bring_up(1, 2);
    add_mode(0);
    add_shift(0, 4);

    words.delete();
    words.push_back(instr(OP_ADD, 1'b0, 5, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, tag));
    words.push_back(instr(OP_SUB, 1'b1, 0, 1'b0, 2, 1'b0, 1'b0, 3, 1'b1, tag));
    values.delete();
    for (int i = 0; i < 16; i++) values.push_back(corner_value());
    routed_stream("ADD", words, values, paced[0]);

    words.delete();
    for (int i = 0; i < 7; i++) words.push_back(instr(OP_MAC8, i == 6, 0, 1'b0, i, 1'b0, 1'b0, i + 8, 1'b1, tag));
    routed_stream("MAC8", words, values, paced[1]);

    words.delete();
    for (int i = 0; i < 7; i++) words.push_back(instr(OP_MACBF, i == 6, 0, 1'b0, i, 1'b0, 1'b0, i + 8, 1'b1, tag));
    values.delete();
    for (int i = 0; i < 16; i++) values.push_back(random_bf16());
    routed_stream("MACBF", words, values, paced[2]);

    if (!paced[0] || !paced[1] || !paced[2])
      fail($sformatf("routed results left below one a cycle (ADD %0d, MAC8 %0d, MACBF %0d)", paced[0], paced[1],
                     paced[2]));

    // The lane then takes a word only now and then, and in some rounds nothing for the first 50
    // cycles, so that the engine stops and starts with results in every place. Node 0 runs one
    // of three blocks, each behind a run of 4 to 15 sums that grows every third round:
    // - two BF16 drains in a row, eight more sums, a sum into entry 9, a NOP of five cycles and a
    //   read of entry 9, so that a stop falls at each point of the NOP in turn;
    // - BF16 dot products timed so that one drain result reaches W while the next two drains
    //   are in the drain adder's first stages and a new dot product writes its first partial
    //   sum;
    // - random ALU operations and INT8 and BF16 dot products, each to a tag of its own.
    // Node 1's only result goes to channel 0 behind node 0's first instance, and node 0's second
    // instance comes after it, so neither node may end before that word is counted.
    for (int round = 0; round < 42; round++) begin
      int run;
      run = 4 + (round / 3) % 12;
      words.delete();
      words.push_back(instr(OP_ADD, 1'b0, run - 1, 1'b0, 8, 1'b0, 1'b0, 10, 1'b1, tag));
      case (round % 3)
        0: begin
          words.push_back(instr(OP_MACBF, 1'b0, 0, 1'b0, 0, 1'b0, 1'b0, 4, 1'b1, tag));
          words.push_back(instr(OP_MACBF, 1'b0, 0, 1'b0, 1, 1'b0, 1'b0, 5, 1'b1, tag));
          words.push_back(instr(OP_ADD, 1'b0, 7, 1'b1, 8, 1'b0, 1'b0, 13, 1'b1, tag));
          words.push_back(instr(OP_ADD, 1'b0, 0, 1'b0, 10, 1'b0, 1'b0, 11, 1'b0, 8'd9));
          words.push_back(instr(OP_NOP, 1'b0, 4, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
          words.push_back(instr(OP_SUB, 1'b1, 0, 1'b0, 9, 1'b0, 1'b0, 12, 1'b1, tag));
        end
        1: begin
          words.push_back(instr(OP_MACBF, 1'b0, 0, 1'b0, 0, 1'b0, 1'b0, 4, 1'b1, result_tag(0, 0)));
          words.push_back(instr(OP_MACBF, 1'b0, 5, 1'b1, 1, 1'b0, 1'b0, 4, 1'b1, result_tag(0, 1)));
          words.push_back(instr(OP_MACBF, 1'b0, 0, 1'b0, 2, 1'b0, 1'b0, 5, 1'b1, result_tag(0, 2)));
          words.push_back(instr(OP_MACBF, 1'b0, 2, 1'b1, 3, 1'b0, 1'b0, 6, 1'b1, result_tag(0, 3)));
          words.push_back(instr(OP_ADD, 1'b0, 3, 1'b1, 8, 1'b0, 1'b0, 12, 1'b1, result_tag(0, 0)));
          words.push_back(instr(OP_MACBF, 1'b1, 1, 1'b1, 4, 1'b0, 1'b0, 0, 1'b1, result_tag(0, 1)));
        end
        default:
          for (int i = 1; i < 7; i++) begin
            logic [3:0] op;
            int rep;
            case ($urandom_range(0, 2))
              0: begin
                op = 4'($urandom_range(OP_ADD, OP_MAX));
                rep = $urandom_range(0, 7);
              end
              1: begin
                op = OP_MAC8;
                rep = $urandom_range(0, 3);
              end
              default: begin
                op = OP_MACBF;
                rep = $urandom_range(0, 5);
              end
            endcase
            words.push_back(instr(op, i == 6, rep, 1'($urandom), $urandom_range(0, 15), 1'b0, 1'b0,
                                  $urandom_range(0, 15), 1'b1, result_tag(0, $urandom_range(0, 3))));
          end
      endcase
      words.push_back(instr(OP_SUB, 1'b1, 0, 1'b0, 14, 1'b0, 1'b0, 15, 1'b1, gb_tag(0, 1)));
      add_clear_kernels();
      add_istore(0, 0, words);
      words.delete();
      words.push_back(kernel_entry(2, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      words.push_back(kernel_entry(1, 7, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      add_kernel(0, words);
      values.delete();
      for (int i = 0; i < 8; i++) values.push_back(random_bf16());
      for (int i = 8; i < 16; i++) values.push_back(corner_value());
      add_opstore(0, 0, values);
      rx_stall_percent[W0] = 50 + 10 * (round % 4);
      rx_hold[W0] = (round % 4 >= 2);
      add_start();
      send_program();
      done_needs_stored = tile.stored_words;
      wait_cycles(50);
      rx_hold[W0] = 1'b0;
      wait_quiet(2000, $sformatf("round %0d of a slow lane", round));
    end
    rx_stall_percent[W0] = 0;
    done_needs_stored = -1;
    $display("routed_rate: 42 rounds of results kept their order and nodes behind a slow lane");

    // Twelve sums of node 0 fill the held lane's six credits, the local port's two places and
    // the engine's four-entry queue, and none waits at W. Node 1's sums into the store must
    // still issue, so node 1 ends while the lane is held.
    add_clear_kernels();
    words.delete();
    words.push_back(instr(OP_ADD, 1'b1, 11, 1'b0, 0, 1'b0, 1'b0, 1, 1'b1, tag));
    words.push_back(instr(OP_ADD, 1'b1, 3, 1'b1, 2, 1'b0, 1'b0, 6, 1'b0, 8'd12));
    add_istore(0, 0, words);
    words.delete();
    words.push_back(kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
    words.push_back(kernel_entry(1, 1, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
    add_kernel(0, words);
    rx_hold[W0] = 1'b1;
    add_start();
    send_program();
    wait_cycles(100);
    if (sts_seen[STS_NODE_DONE] != tile.nodes_done - 1)
      fail($sformatf("node 1 had not ended after 100 cycles of a held lane (%0d of %0d node-done events)",
                     sts_seen[STS_NODE_DONE], tile.nodes_done));
    rx_hold[W0] = 1'b0;
    wait_quiet(1000, "a store block behind a full queue");
  endtask
