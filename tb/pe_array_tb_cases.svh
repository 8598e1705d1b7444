  // A result on the engine's workload channel
  function automatic void expect_result(int engine, logic [15:0] value);
    if (placing) results.expect_placed(engine, value);
    else results.expect_word(engine, result_tag(engine), value);
  endfunction

  // A result on the channel of the engine's column and slot
  function automatic void expect_column_result(int engine, logic [15:0] value);
    int column;
    column = tile_column(engine / 4);
    results.expect_word(engine, gb_tag(column_channel(column, engine_slot(engine)), column_tag(column, engine_slot(engine))),
                        value);
  endfunction

  // WORKLOAD
  // Batched matrix multiply: every engine keeps a 16-entry INT8 vector, the other operand
  // streams in over the broadcast tree of channel 7, and each dot product leaves as one word
  // with the engine's own tag. After the measuring window the GB withholds credits on
  // channels 4 to 7 in turn, so the eight result streams of each of these channels reach it
  // in changing order, and it places every word by its tag.
  localparam int WORKLOAD_DOTS = 84;        // dot products per engine, 21 for each node
  localparam int WINDOW_DELAY = 64;         // cycles from the first result to the window
  localparam int WINDOW_CYCLES = 1024;
  localparam int WITHHOLD_STEP = 40;        // cycles of each credit pattern after the window

  // Under Verilator 5.046 the queues of a local unpacked array of queues alias one another,
  // so per-engine data is kept in fixed arrays and copied into a queue where one is needed.
  task automatic run_workload();
    logic [15:0] weights [ENGINES][STORE_ENTRIES];
    logic [15:0] known [0:83];
    logic [15:0] vector [$];
    logic [15:0] stream [$];
    logic [15:0] operand [$];
    logic [31:0] instructions [$];
    logic [15:0] expected;
    longint start_cycle;
    longint window_start;
    longint count_start;
    logic [31:0] channel_first;
    logic [31:0] channel_last;
    int step;
    real macs;

    bench_reset();
    placing = 1'b1;

    // Engines 0 to 3 start from known answers worked out by hand
    $readmemh("tests/cases/pe_array_workload_kat.hex", known);
    for (int e = 0; e < engine_count; e++) begin
      for (int i = 0; i < STORE_ENTRIES; i++)
        weights[e][i] = (e < 4) ? known[STORE_ENTRIES * e + i] : random16();
      instructions.delete();
      instructions.push_back(instr(OP_MAC8, 1'b1, STORE_ENTRIES - 1, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1,
                                   result_tag(e)));
      load_istore(e, 0, instructions);
    end
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        load_column_context(column, slot, 0, context_word(0, STORE_ENTRIES, 1'b0, 8'd0, 1'b0));
        load_column_shift(column, slot, slot, 1'b1);
      end
    load_uniform_kernels(4, WORKLOAD_DOTS / 4);
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      vector.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) vector.push_back(weights[e][i]);
      gb_load(e, 0, vector);
    end
    wait_gb_loaded();

    // operand stream and expected dot products
    for (int j = 0; j < WORKLOAD_DOTS * STORE_ENTRIES; j++)
      stream.push_back((j < STORE_ENTRIES) ? known[4 * STORE_ENTRIES + j] : random16());
    for (int e = 0; e < engine_count; e++) begin
      vector.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) vector.push_back(weights[e][i]);
      for (int dot = 0; dot < WORKLOAD_DOTS; dot++) begin
        operand.delete();
        for (int i = 0; i < STORE_ENTRIES; i++) operand.push_back(stream[STORE_ENTRIES * dot + i]);
        expected = mac8_dot(vector, operand, 5'(e % 4));
        if (e < 4 && dot == 0 && expected !== known[5 * STORE_ENTRIES + e])
          fail($sformatf("model gives %h for known answer %0d", expected, e));
        expect_result(e, expected);
      end
    end

    // The low tag bits of a broadcast word vary, and must be ignored
    start_task(ENGINES * 4);
    start_cycle = core_cycle;
    foreach (stream[j]) gb_offer(7, stream[j], broadcast_tag(2'(j)));

    // steady-state window
    while (first_arrival_cycle < 0 && core_cycle < start_cycle + 5000) @(posedge core_clk);
    while (core_cycle < first_arrival_cycle + WINDOW_DELAY) @(posedge core_clk);
    // Every tile at the notch passes channel words at least every few cycles here, so its
    // count may only go out in full chunks of 63 and CHANNEL_WORDS moves in steps of 63
    window_start = core_cycle;
    count_start = arrivals;
    fork
      repeat (WINDOW_CYCLES) @(posedge core_clk);
      begin
        repeat (WINDOW_CYCLES / 8) @(posedge core_clk);
        host.read(REG_CHANNEL_WORDS, channel_first);
        repeat (WINDOW_CYCLES / 2) @(posedge core_clk);
        host.read(REG_CHANNEL_WORDS, channel_last);
      end
    join
    if (channel_last - channel_first < 63 || (channel_last - channel_first) % 63 != 0)
      fail($sformatf("CHANNEL_WORDS rose from %0d to %0d in steady traffic, not in full chunks", channel_first,
                     channel_last));
    macs = real'(STORE_ENTRIES) * real'(arrivals - count_start) / real'(WINDOW_CYCLES);
    if (outstanding == 0) fail("workload ended inside the measuring window");
    $display("workload: %0d results in cycles %0d to %0d", arrivals - count_start, window_start,
             window_start + WINDOW_CYCLES);
    $display("FIGURE macs_per_cycle %0.2f", macs);
    $display("FIGURE window_start_ns %0.1f", $realtime - WINDOW_CYCLES * core_period_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);

    step = 0;
    while (outstanding > 0 && step < 100) begin
      for (int c = 4; c < channel_count; c++)
        case ((c + step) % 4)
          0: gb_drain_percent[c] = 0;
          1: gb_drain_percent[c] = 25;
          default: gb_drain_percent[c] = 100;
        endcase
      repeat (WITHHOLD_STEP) @(posedge core_clk);
      step++;
    end
    for (int c = 0; c < channel_count; c++) gb_drain_percent[c] = 100;
    $display("workload: %0d credit patterns on channels 4 to 7 after the window", step);
    if (step < 4) fail($sformatf("workload: only %0d credit patterns before the last result", step));

    finish_task(ENGINES * WORKLOAD_DOTS, 0, 20000, "workload");
    $display("FIGURE cycles %0d", last_arrival_cycle - start_cycle);
    check_quiet("workload");
    placing = 1'b0;
  endtask

  // CHANNELS
  task automatic run_channels();
    logic [15:0] values [$];
    logic [31:0] instructions [$];
    logic [15:0] data;
    logic [31:0] count;

    bench_reset();

    // GB words looped back across the notch, every channel to every other one
    for (int from = 0; from < channel_count; from++)
      for (int to = 0; to < channel_count; to++)
        if (to != from) begin
          data = random16();
          gb_offer(from, data, gb_tag(to, from % 4));
          results.expect_word(ENGINES + from, gb_tag(to, from % 4), data);
        end
    wait_arrivals(2000, "loopback");
    for (int poll = 0; poll < 20; poll++) begin
      host.read(REG_CHANNEL_WORDS, count);
      if (count == CHANNELS * (CHANNELS - 1)) break;
    end
    if (count != CHANNELS * (CHANNELS - 1)) fail($sformatf("CHANNEL_WORDS %0d after the loopback", count));
    host.expect_value(REG_STORED_WORDS, 32'd0, "STORED_WORDS after the loopback");
    check_quiet("loopback");

    // every engine stores one sum to every channel, the tag naming its slot
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        instructions.delete();
        for (int channel = 0; channel < channel_count; channel++)
          instructions.push_back(instr(OP_ADD, channel == CHANNELS - 1, 0, 1'b0, channel, 1'b0, 1'b0, 8, 1'b1,
                                       gb_tag(channel, slot)));
        load_column_istore(column, slot, instructions);
        load_column_context(column, slot, 0, context_word(0, 9, 1'b0, 8'd0, 1'b0));
      end
    load_uniform_kernels(1, 1);
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      values.delete();
      for (int i = 0; i < 9; i++) values.push_back(random16());
      gb_load(e, 0, values);
      for (int channel = 0; channel < channel_count; channel++)
        results.expect_word(e, gb_tag(channel, engine_slot(e)), values[channel] + values[8]);
    end
    wait_gb_loaded();
    start_task(ENGINES);
    finish_task(ENGINES * CHANNELS, 0, 5000, "channels");
    check_quiet("channels");
    run_tree_backpressure(7);
    run_lone_words();
  endtask

  // WITHHELD CREDITS
  // The GB takes its first six words on every channel and returns no credit, so most results
  // are stuck in the mesh and the engines' inject buffers stay full. Each engine sends half its
  // words as routed results and half from an ST block. irq must wait until the last of them
  // has reached the GB.
  localparam int WITHHOLD_WORDS = 20;

  task automatic run_withhold();
    logic [15:0] values [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    logic [7:0] tag;
    logic [31:0] status;
    logic [31:0] stored;
    logic [31:0] channel_words;
    logic [31:0] nodes_done;
    longint arrivals_before;

    bench_reset();

    for (int node = 0; node < 4; node++)
      nodes[node] = (node == 0) ? kernel_entry(1, 0, 0, 1'b0, 1, 1'b1, 0, 4'b0000, 0) : 32'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      load_column_mode(column, 0);
      for (int slot = 0; slot < 4; slot++) begin
        tag = gb_tag(column_channel(column, slot), column_tag(column, slot));
        instructions.delete();
        instructions.push_back(instr(OP_ADD, 1'b1, WITHHOLD_WORDS / 2 - 1, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, tag));
        instructions.push_back(instr(OP_SEND, 1'b1, WITHHOLD_WORDS / 2 - 1, 1'b0, 6, 1'b0, 1'b0, 0, 1'b1, tag));
        load_column_istore(column, slot, instructions);
        load_column_context(column, slot, 0, context_word(0, STORE_ENTRIES, 1'b0, 8'd0, 1'b0));
        load_column_kernel(column, slot, nodes);
      end
    end
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      values.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        withhold_store[e][i] = random16();
        values.push_back(withhold_store[e][i]);
      end
      gb_load(e, 0, values);
      for (int i = 0; i < WITHHOLD_WORDS / 2; i++) expect_column_result(e, values[i] + values[i + 4]);
      for (int i = 0; i < WITHHOLD_WORDS / 2; i++) expect_column_result(e, values[6 + i]);
    end
    wait_gb_loaded();

    for (int c = 0; c < channel_count; c++) gb_drain_percent[c] = 0;
    arrivals_before = arrivals;
    start_task(ENGINES);
    repeat (100) @(posedge core_clk);

    // A word for one channel can wait behind words for a held one, so a channel may take fewer
    if (arrivals - arrivals_before > CHANNELS * GB_CREDITS)
      fail($sformatf("GB took %0d words on %0d credits", arrivals - arrivals_before, CHANNELS * GB_CREDITS));
    host.read(REG_STATUS, status);
    if (status[1:0] != 2'b01) fail($sformatf("STATUS %h while results are held back", status));
    host.read(REG_NODES_DONE, nodes_done);
    host.read(REG_STORED_WORDS, stored);
    host.read(REG_CHANNEL_WORDS, channel_words);
    $display("withhold: %0d nodes done, %0d words stored, %0d left the array, %0d at the GB", nodes_done,
             stored, channel_words, arrivals - arrivals_before);
    if (channel_words != 32'(arrivals - arrivals_before))
      fail($sformatf("CHANNEL_WORDS %0d with %0d words at the GB", channel_words, arrivals - arrivals_before));
    if (stored < channel_words || stored > WITHHOLD_WORDS * ENGINES) fail($sformatf("STORED_WORDS %0d", stored));
    if (nodes_done > ENGINES) fail($sformatf("NODES_DONE %0d", nodes_done));

    // release one channel at a time
    for (int c = 0; c < channel_count; c++) begin
      gb_drain_percent[c] = 100;
      if (c < CHANNELS - 1) repeat (12) @(posedge core_clk);
    end
    finish_task(WITHHOLD_WORDS * ENGINES, 0, 5000, "withhold");
    check_quiet("withhold");
    run_acks_beside_send();
    run_round_robin();
    run_ack_queue();
  endtask

  // ACKNOWLEDGEMENTS BESIDE HELD SEND WORDS
  // Node 0 of every engine sends its store from an ST block while the GB again holds every
  // channel, so the SEND words wait at the inject port. Node 1 meanwhile frees context 3 at the
  // end of each of its instances, and each free acknowledges an unused node in the column's
  // bottom tile. An acknowledgement injected beside a waiting SEND word must leave that word
  // where it is.
  localparam int HELD_SENDS = 20;
  localparam int FREE_INSTANCES = 8;
  localparam int SEND_HOLD = 80;

  logic [15:0] withhold_store [ENGINES][STORE_ENTRIES];

  task automatic run_acks_beside_send();
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    logic [7:0] tag;

    nodes[0] = kernel_entry(1, 0, 0, 1'b0, 1, 1'b1, 0, 4'b0000, 0);
    nodes[1] = kernel_entry(FREE_INSTANCES, 2, 0, 1'b0, 0, 1'b0, 0, 4'b1000, 0);
    nodes[2] = 32'd0;
    nodes[3] = 32'd0;

    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        tag = gb_tag(column_channel(column, slot), column_tag(column, slot));
        instructions.delete();
        instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        instructions.push_back(instr(OP_SEND, 1'b1, HELD_SENDS - 1, 1'b0, 0, 1'b0, 1'b0, 0, 1'b1, tag));
        instructions.push_back(instr(OP_NOP, 1'b1, 15, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        load_column_istore(column, slot, instructions);
        load_column_kernel(column, slot, nodes);
        load_column_context(column, slot, 3,
                            context_word(15, 1, 1'b0, engine_tag(2 * column + slot % 2, slot / 2, 3), 1'b1));
      end
    chain_send(1'b0);
    for (int e = 0; e < engine_count; e++)
      for (int i = 0; i < HELD_SENDS; i++) expect_column_result(e, withhold_store[e][i % STORE_ENTRIES]);

    for (int c = 0; c < channel_count; c++) gb_drain_percent[c] = 0;
    start_task(2 * ENGINES);
    repeat (SEND_HOLD) @(posedge core_clk);
    for (int c = 0; c < channel_count; c++) gb_drain_percent[c] = 100;
    finish_task(HELD_SENDS * ENGINES, 0, 3000, "acknowledgements beside held SEND words");
    check_quiet("acknowledgements beside held SEND words");
  endtask

  // RESET PROGRAM
  // Every engine adds its own base to two broadcast words an instance and sends both sums
  // to its column's channel, so a task keeps the mesh and all eight channels busy. The
  // stream enables are set again after every core reset, which clears them.
  localparam int RESET_INSTANCES = 4;
  localparam int RESET_WORDS = 2 * RESET_INSTANCES;

  logic [15:0] engine_base [ENGINES];

  task automatic load_broadcast_add();
    logic [15:0] values [$];
    logic [31:0] instructions [$];
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        instructions.delete();
        instructions.push_back(instr(OP_ADD, 1'b1, 1, 1'b0, 0, 1'b1, 1'b0, 0, 1'b1,
                                     gb_tag(column_channel(column, slot), column_tag(column, slot))));
        load_column_istore(column, slot, instructions);
        load_column_context(column, slot, 0, context_word(0, 1, 1'b0, 8'd0, 1'b0));
        load_column_shift(column, slot, 0, 1'b1);
      end
    load_uniform_kernels(1, RESET_INSTANCES);
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      engine_base[e] = random16();
      values.delete();
      values.push_back(engine_base[e]);
      gb_load(e, 0, values);
    end
    wait_gb_loaded();
  endtask

  function automatic void expect_broadcast_add(logic [15:0] word);
    for (int e = 0; e < engine_count; e++) expect_column_result(e, engine_base[e] + word);
  endfunction

  task automatic wait_task_arrivals(longint from, int count, string where);
    int cycles;
    cycles = 0;
    while (arrivals - from < count && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (arrivals - from < count)
      fail($sformatf("%s: only %0d results before the reset", where, arrivals - from));
  endtask

  task automatic wait_read_pending(int id, string where);
    int cycles;
    cycles = 0;
    while (!(ahb_data_busy && ahb_data_op.id == 16'(id) && !ahb_hreadyout) && cycles < 50) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (cycles == 50) fail($sformatf("%s: read never waited for its data", where));
  endtask

  // FAB RESET ALONE
  task automatic run_fab_reset();
    int durations [3] = '{1, 3, 20};
    int ids [8];
    int read_id;
    int probe;
    int errors;
    int duration;
    bit during_read;
    ahb_resp_t resp;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] burst_base;
    logic [15:0] word;
    longint task_start;
    bit allowed;
    string where;

    bench_reset();
    load_broadcast_add();

    // Reads and write bursts take turns
    for (int iteration = 0; iteration < 3; iteration++) begin
      duration = durations[iteration];
      during_read = iteration % 2 == 0;
      burst_base = 32'h0001_0000 + 32'(16 * iteration);
      where = $sformatf("fab reset of %0d cycles during a %s", duration,
                        during_read ? string'("read") : "write burst");

      start_task(ENGINES);
      task_start = arrivals;
      for (int j = 0; j < RESET_WORDS; j++) begin
        word = random16();
        gb_offer(7, word, broadcast_tag(2'(j)));
        expect_broadcast_add(word);
      end
      wait_task_arrivals(task_start, ENGINES * RESET_WORDS / 4, where);

      if (during_read) begin
        host.issue(1'b0, REG_NODES_DONE, 32'd0, read_id);
        wait_read_pending(read_id, where);
      end else begin
        for (int k = 0; k < 8; k++) host.issue(1'b1, REG_EXPECTED_NODES, burst_base + 32'(k), ids[k]);
        while (ahb_resp[ids[2]] == RESP_PENDING) @(posedge fab_clk);
      end

      @(posedge fab_clk);
      #0.3 fab_rst_n = 1'b0;
      host.arm_probe(1'b1, REG_EXPECTED_NODES, 32'h0BAD_0000 + 32'(iteration), probe);
      repeat (duration) @(posedge fab_clk);
      #0.3 fab_rst_n = 1'b1;

      host.wait_for(probe, resp, rdata);
      if (resp != RESP_ERROR) fail($sformatf("%s: access in the first cycle answered %s", where, resp.name()));
      host.await_handshake(where, errors);
      $display("%s: %0d ERROR answers after the first", where, errors);

      // only completed writes, and the one whose data phase the reset cut, may have landed, each
      // once and in order
      host.read(REG_EXPECTED_NODES, value);
      allowed = value == ENGINES;
      if (!during_read)
        for (int k = 0; k < 8; k++)
          if ((ahb_resp[ids[k]] == RESP_OKAY || ahb_open_at_reset[ids[k]]) && value == burst_base + 32'(k))
            allowed = 1'b1;
      if (!allowed) fail($sformatf("%s: EXPECTED_NODES reads %h", where, value));
      repeat (10) @(posedge fab_clk);
      host.read(REG_EXPECTED_NODES, again);
      if (again != value) fail($sformatf("%s: EXPECTED_NODES changed to %h later", where, again));

      host.write(REG_EXPECTED_NODES, ENGINES);
      finish_task(ENGINES * RESET_WORDS, 0, 4000, where);
    end
    check_quiet("fab reset");
    run_slow_core();
  endtask

  // CORE RESET ALONE
  task automatic run_core_reset();
    int durations [3] = '{1, 2, 20};
    int ids [8];
    int read_id;
    int probe;
    int errors;
    int duration;
    int early_channel;
    int from;
    int to;
    bit during_read;
    bit at_release;
    int stale_before;
    logic [31:0] burst_base;
    ahb_resp_t resp;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [15:0] word;
    realtime asserted_at;
    realtime released_at;
    longint task_start;
    string where;

    bench_reset();
    load_broadcast_add();
    early_channel = 0;

    // Reads and write bursts take turns, and the GB leaves reset before the strip in the
    // first and last iteration and after it in the other
    for (int iteration = 0; iteration < 3; iteration++) begin
      duration = durations[iteration];
      during_read = iteration % 2 == 0;
      burst_base = 32'h0002_0000 + 32'(16 * iteration);
      where = $sformatf("core reset of %0d cycles during a %s, GB released %s", duration,
                        during_read ? string'("read") : "write burst",
                        (iteration != 1) ? string'("early") : "late");

      // Words broadcast right after the last reset met stream enables that the reset had
      // cleared, so none of them may reach a stream buffer
      task_start = arrivals;
      start_task(ENGINES);
      for (int j = 0; j < RESET_WORDS; j++) begin
        word = random16();
        gb_offer(7, word, broadcast_tag(2'(j)));
        expect_broadcast_add(word);
      end
      wait_task_arrivals(task_start, ENGINES * RESET_WORDS / 4, where);

      if (during_read) begin
        host.issue(1'b0, REG_STATUS, 32'd0, read_id);
        wait_read_pending(read_id, where);
      end else begin
        for (int k = 0; k < 4; k++) host.issue(1'b1, REG_EXPECTED_NODES, burst_base + 32'(k), ids[k]);
        while (ahb_resp[ids[2]] == RESP_PENDING) @(posedge fab_clk);
      end

      @(posedge core_clk);
      stale_before = gb_stale_words;
      #0.2 core_rst_n = 1'b0;
      asserted_at = $realtime;
      results.clear();
      gb_flush();
      irq_expected = 1'b0;
      gb_release_delay = (iteration != 1) ? 1 : 3;

      // A long reset also gets writes while it lasts, once the fab side has had time to see it
      if (duration >= 20) begin
        repeat (8) @(posedge core_clk);
        for (int k = 4; k < 6; k++) host.issue(1'b1, REG_EXPECTED_NODES, burst_base + 32'(k), ids[k]);
        repeat (duration - 8) @(posedge core_clk);
      end else begin
        repeat (duration) @(posedge core_clk);
      end

      // The probe goes on the bus at the instant of release, so that the slave samples it on
      // the first fab_clk edge after core_rst_n rises, or as soon as a stalled data phase ends.
      #0.2;
      released_at = $realtime;
      at_release = !ahb_address_busy && ahb_queue.size() == 0;
      if (at_release) ahb_present_now(1'b1, REG_EXPECTED_NODES, 32'h0BAD_0000 + 32'(iteration), probe);
      else host.issue(1'b1, REG_EXPECTED_NODES, 32'h0BAD_0000 + 32'(iteration), probe);
      core_rst_n = 1'b1;

      // GB words offered at once must wait for credits
      from = iteration % CHANNELS;
      to = (iteration + 3) % CHANNELS;
      word = random16();
      gb_offer(from, word, gb_tag(to, 1));
      results.expect_word(ENGINES + from, gb_tag(to, 1), word);
      early_channel = (iteration % 2 == 0) ? 7 : (iteration + 1) % CHANNELS;
      for (int j = 0; j < 2; j++) gb_offer(early_channel, random16(), broadcast_tag(2'(j)));

      host.wait_for(probe, resp, rdata);
      if (resp != RESP_ERROR) fail($sformatf("%s: access after release answered %s", where, resp.name()));
      if (during_read) begin
        host.wait_for(read_id, resp, rdata);
        if (resp != RESP_ERROR) fail($sformatf("%s: pending read answered %s", where, resp.name()));
      end
      for (int k = during_read ? 4 : 0; k < ((duration >= 20) ? 6 : 4); k++) begin
        host.wait_for(ids[k], resp, rdata);
        if (ahb_accepted_at[ids[k]] > asserted_at + 8.0 && ahb_accepted_at[ids[k]] < released_at &&
            resp != RESP_ERROR)
          fail($sformatf("%s: write %0d during the reset answered %s", where, k, resp.name()));
      end
      host.await_handshake(where, errors);
      $display("%s: probe %s, %0d ERROR answers after it, %0d words from running tiles", where,
               at_release ? string'("at release") : "behind a transfer", errors, gb_stale_words - stale_before);

      // the registers start afresh and nothing from before the reset is replayed
      host.expect_zeros('{REG_STATUS, REG_IRQ_EN, REG_NODES_DONE, REG_STORED_WORDS, REG_CFG_ERRORS, REG_EXPECTED_NODES},
                        '{"STATUS", "IRQ_EN", "NODES_DONE", "STORED_WORDS", "CFG_ERRORS", "EXPECTED_NODES"},
                        "after core reset");

      wait_arrivals(1000, where);
      for (int poll = 0; poll < 20; poll++) begin
        host.read(REG_CHANNEL_WORDS, value);
        if (value == 1) break;
      end
      if (value != 1) fail($sformatf("%s: CHANNEL_WORDS %0d after one looped-back word", where, value));

      load_broadcast_add();
      check_quiet(where);
    end

    start_task(ENGINES);
    for (int j = 0; j < RESET_WORDS; j++) begin
      word = random16();
      gb_offer(7, word, broadcast_tag(2'(j)));
      expect_broadcast_add(word);
    end
    finish_task(ENGINES * RESET_WORDS, 0, 4000, "after the core resets");
    check_quiet("core reset");
    $display("core reset: %0d words and %0d credits reached the GB within 8 cycles of its reset",
             gb_stale_words, gb_stale_credits);
    core_reset_on_read_data();
    core_reset_on_loopback();
    core_reset_after_channel_word();
  endtask

  // Words that the GB presents in the cycle in which core_rst_n asserts reach tiles that still
  // run for a few cycles, so only the channel gates keep them out. Each is addressed to the other
  // channel of its tile, the shortest way back out, and must never appear there.
  logic [15:0] reset_marker [CHANNELS];
  bit          reset_marker_armed = 1'b0;

  always @(posedge core_clk)
    if (reset_marker_armed)
      for (int c = 0; c < channel_count; c++)
        if (gb_out_valid[c] && gb_out_tag[8*c +: 8] == gb_tag(c, 3) && gb_out_data[16*c +: 16] == reset_marker[c ^ 1])
          fail($sformatf("channel %0d took word %h while core_rst_n was asserted", c ^ 1, reset_marker[c ^ 1]));

  task automatic core_reset_on_loopback();
    int errors;
    string where;

    where = "core reset as loopback words arrive";
    @(posedge core_clk);
    #0.1;
    for (int c = 0; c < channel_count; c++) begin
      reset_marker[c] = random16();
      gb_offer(c, reset_marker[c], gb_tag(c ^ 1, 3));
    end
    reset_marker_armed = 1'b1;
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b0;
    results.clear();
    gb_flush();
    irq_expected = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    host.await_handshake(where, errors);
    check_quiet(where);
    reset_marker_armed = 1'b0;
  endtask

  // A partial channel-word chunk is on sts_out 18 cycles after the word that it counts left
  // through the GB port, and the tiles take a core reset 2 to 5 cycles after the strip, so the
  // chunk of a word that left shortly before a short core reset may still be on its way to the
  // strip as the strip leaves reset. Outside a task, trial k sends one word from a GB channel to a
  // GB channel on the south edge of the notch, and drops core_rst_n for one core_clk cycle at a
  // random phase of the cycle that begins 8 + k core_clk edges after the edge at which the word
  // left. Every register must then read 0, and ID its value.
  localparam logic [31:0] ZERO_REGISTERS [12] = '{REG_CTRL, REG_STATUS, REG_IRQ_EN, REG_EXPECTED_NODES,
                                                  REG_NODES_DONE, REG_STORED_WORDS, REG_CHANNEL_WORDS,
                                                  REG_CFG_ERRORS, REG_CFG_PUSH, REG_CFG_PUSH + 32'h4,
                                                  REG_CFG_PUSH + 32'h8, REG_CFG_PUSH + 32'hC};

  task automatic core_reset_after_channel_word();
    int from;
    int to;
    int errors;
    int failures;
    int count;
    int ids [$];
    int id;
    longint left_at;
    realtime phase;
    logic [15:0] word;
    ahb_resp_t resp;
    logic [31:0] rdata;
    string where;
    string verdict;
    string failed;

    where = "core reset of one cycle after a channel word";
    failures = 0;
    count = 0;
    failed = "";
    gb_release_delay = 2;
    for (int delay = 8; delay <= 25; delay++) begin
      count++;
      from = int'(random32() % CHANNELS);
      to = 4 + int'(random32() % 4);
      if (to == from) to = 4 + (to - 3) % 4;
      word = random16();
      gb_offer(from, word, gb_tag(to, 1));
      results.expect_word(ENGINES + from, gb_tag(to, 1), word);
      wait_arrivals(1000, where);
      #0.01;
      left_at = last_arrival_cycle;
      while (core_cycle < left_at + delay) begin
        @(posedge core_clk);
        #0.01;
      end
      phase = 0.05 + (random32() % 1000) / 1000.0 * (core_period_ns - 0.1);
      #(phase) core_rst_n = 1'b0;
      results.clear();
      gb_flush();
      irq_expected = 1'b0;
      #(core_period_ns) core_rst_n = 1'b1;
      host.await_handshake(where, errors);

      verdict = "";
      ids.delete();
      host.issue(1'b0, REG_ID, 32'd0, id);
      ids.push_back(id);
      foreach (ZERO_REGISTERS[k]) begin
        host.issue(1'b0, ZERO_REGISTERS[k], 32'd0, id);
        ids.push_back(id);
      end
      foreach (ids[k]) begin
        host.wait_for(ids[k], resp, rdata);
        if (resp != RESP_OKAY) verdict = {verdict, $sformatf(" read %0d answered %s", k, resp.name())};
        else if (k == 0 && rdata !== ID_VALUE) verdict = {verdict, $sformatf(" ID %h", rdata)};
        else if (k > 0 && rdata !== 32'h0) verdict = {verdict, $sformatf(" %h reads %h", ZERO_REGISTERS[k - 1], rdata)};
      end
      if (verdict != "") begin
        failures++;
        failed = {failed, $sformatf(" %0d", delay)};
        $display("%s: channel %0d to %0d, pin low %0d edges and %0.3f ns after the word left:%s", where, from, to,
                 delay, phase, verdict);
      end
    end
    check_quiet(where);
    $display("%s: %0d trials, %0d failed", where, count, failures);
    if (failures > 0) fail($sformatf("%s: %0d of %0d trials failed, delays in core_clk cycles:%s", where, failures,
                                     count, failed));
  endtask

  // A read's data is held in the one cycle that ends its data phase. A core reset that falls in
  // that cycle takes effect on the port two fab_clk edges later, so the read ends at the first
  // edge with its data.
  task automatic core_reset_on_read_data();
    int id;
    int cycles;
    int errors;
    ahb_resp_t resp;
    logic [31:0] rdata;
    string where;

    where = "core reset while read data is held";
    host.issue(1'b0, REG_ID, 32'd0, id);
    cycles = 0;
    do begin
      @(posedge fab_clk);
      #0.1;
      cycles++;
    end while (!(ahb_data_busy && ahb_data_op.id == 16'(id) && ahb_hreadyout) && cycles < 100);
    if (cycles >= 100) fail($sformatf("%s: the read never ended", where));

    #0.2 core_rst_n = 1'b0;
    results.clear();
    gb_flush();
    irq_expected = 1'b0;
    host.wait_for(id, resp, rdata);
    if (resp != RESP_OKAY || rdata !== ID_VALUE)
      fail($sformatf("%s: the read answered %s with %h", where, resp.name(), rdata));
    repeat (4) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    host.await_handshake(where, errors);
    check_quiet(where);
  endtask

  // PROGRAMS
  // Phase one pairs engine e with engine e + 24, across the notch for most pairs. Node 0 of
  // each computes a - b and sends it to its partner's context, whose freeing acknowledges
  // it. Node 1 takes the partner's words into a BF16 dot product and a MAX, and stores one
  // of its own words. Phase two runs the remaining ALU operations, a MAC8 sum carried over
  // two instructions, and a reserved opcode as a NOP, with column 3 in mode 3.
  function automatic int partner(int engine);
    return (engine + ENGINES / 2) % ENGINES;
  endfunction

  task automatic run_programs();
    logic [15:0] store [ENGINES][16];
    logic [15:0] received [$];
    logic [15:0] own [$];
    logic [31:0] instructions [$];
    logic [31:0] contexts [$];
    logic [31:0] nodes [4];
    logic [31:0] acc;
    logic [7:0] tag;
    int other;

    bench_reset();

    // Only the SEND to the partner and the producer of context 0 differ between the rows
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        tag = gb_tag(column_channel(column, slot), column_tag(column, slot));
        instructions.delete();
        instructions.push_back(instr(OP_SUB, 1'b1, 3, 1'b1, 0, 1'b0, 1'b0, 4, 1'b0, 8'd8));
        instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        instructions.push_back(instr(OP_MAX, 1'b0, 3, 1'b1, 12, 1'b0, 1'b0, 0, 1'b1, tag));
        instructions.push_back(instr(OP_NOP, 1'b0, 5, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        instructions.push_back(instr(OP_MACBF, 1'b1, 3, 1'b1, 12, 1'b0, 1'b0, 4, 1'b1, tag));
        instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 9, 1'b0, 1'b0, 0, 1'b1, tag));
        load_column_istore(column, slot, instructions);
        load_column_context(column, slot, 1, context_word(0, 8, 1'b0, 8'd0, 1'b0));
      end
    for (int e = 0; e < engine_count; e++) begin
      other = partner(e);
      for (int i = 4; i < 8; i++) store[e][i] = random_bf16();
      for (int i = 0; i < 4; i++) store[e][i] = random_bf16() + store[e][4 + i];
      instructions.delete();
      instructions.push_back(instr(OP_SEND, 1'b1, 3, 1'b0, 8, 1'b0, 1'b0, 0, 1'b1,
                                   engine_tag(engine_x(other), engine_y(other), 0)));
      load_istore(e, 1, instructions);
      contexts.delete();
      contexts.push_back(context_word(12, 4, 1'b0, engine_tag(engine_x(other), engine_y(other), 0), 1'b1));
      load_contexts(e, contexts);
    end
    nodes[0] = kernel_entry(2, 0, 1, 1'b1, 0, 1'b0, 0, 4'b0000, 1);
    nodes[1] = kernel_entry(2, 2, 0, 1'b0, 5, 1'b1, 4, 4'b0001, 0);
    nodes[2] = 32'd0;
    nodes[3] = 32'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      load_column_mode(column, 0);
      for (int slot = 0; slot < 4; slot++) begin
        load_column_kernel(column, slot, nodes);
        load_column_shift(column, slot, slot);
      end
    end
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      own.delete();
      for (int i = 0; i < 8; i++) own.push_back(store[e][i]);
      gb_load(e, 1, own);
    end
    wait_gb_loaded();

    for (int e = 0; e < engine_count; e++) begin
      other = partner(e);
      received.delete();
      own.delete();
      for (int i = 0; i < 4; i++) begin
        received.push_back(store[other][i] - store[other][4 + i]);
        own.push_back(store[e][4 + i]);
      end
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 4; i++)
          expect_column_result(e, alu_result(OP_MAX, received[i], store[e][i]));
        expect_column_result(e, macbf_dot(received, own));
        expect_column_result(e, store[e][1] - store[e][5]);
      end
    end
    start_task(2 * ENGINES);
    finish_task(12 * ENGINES, 0, 5000, "programs, phase one");
    run_routed_to_engines(store);

    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        tag = gb_tag(column_channel(column, slot), column_tag(column, slot));
        instructions.delete();
        instructions.push_back(instr(OP_SHL, 1'b0, 1, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, tag));
        instructions.push_back(instr(OP_SHR, 1'b0, 1, 1'b1, 2, 1'b0, 1'b0, 6, 1'b1, tag));
        instructions.push_back(instr(OP_LT, 1'b0, 1, 1'b1, 0, 1'b0, 1'b0, 2, 1'b1, tag));
        instructions.push_back(instr(OP_MAC8, 1'b0, 1, 1'b1, 0, 1'b0, 1'b1, 4, 1'b1, tag));
        instructions.push_back(instr(OP_MAC8, 1'b0, 1, 1'b1, 2, 1'b0, 1'b0, 6, 1'b1, tag));
        instructions.push_back(instr(OP_ADD, 1'b0, 0, 1'b0, 0, 1'b0, 1'b0, 1, 1'b0, 8'd10));
        instructions.push_back(instr(4'd12, 1'b1, 5, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 10, 1'b0, 1'b0, 0, 1'b1, tag));
        load_column_istore(column, slot, instructions);
      end
    for (int e = 0; e < engine_count; e++) begin
      for (int i = 0; i < 2; i++) expect_column_result(e, alu_result(OP_SHL, store[e][i], store[e][4 + i]));
      for (int i = 0; i < 2; i++) expect_column_result(e, alu_result(OP_SHR, store[e][2 + i], store[e][6 + i]));
      for (int i = 0; i < 2; i++) expect_column_result(e, alu_result(OP_LT, store[e][i], store[e][2 + i]));
      acc = 32'd0;
      for (int i = 0; i < 4; i++) acc = mac8_step(acc, store[e][i], store[e][4 + i]);
      expect_column_result(e, mac8_drain(acc, 5'(engine_slot(e))));
      expect_column_result(e, store[e][0] + store[e][1]);
    end
    nodes[0] = kernel_entry(1, 0, 0, 1'b0, 7, 1'b1, 0, 4'b0000, 0);
    nodes[1] = 32'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      load_column_mode(column, (column == 3) ? 3 : 0);
      for (int slot = 0; slot < 4; slot++) load_column_kernel(column, slot, nodes);
    end
    chain_send(1'b0);
    start_task(ENGINES);
    finish_task(8 * ENGINES, 0, 5000, "programs, phase two");
    run_store_phase();
    run_store_writes();
    check_quiet("programs");
  endtask

  // Routed results to engines: every tile runs as one cluster of four, whose node 0 adds pairs
  // of entries 0 to 7 and routes the four sums of each member straight into context 2 of the
  // partner tile's engine in the same place, since the member offset moves the leader's tag by
  // the member index. Node 1 of the partner cluster waits for the sums at every member and sends
  // them on from its ST block. The NOPs ahead of the sums cover the partner tile's start.
  task automatic run_routed_to_engines(logic [15:0] store [ENGINES][16]);
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    logic [7:0] tag;
    int other;
    int column;

    for (column = 0; column < COLUMNS; column++) begin
      load_column_mode(column, 2);
      tag = gb_tag(column_channel(column, 0), column_tag(column, 0));
      instructions.delete();
      instructions.push_back(instr(OP_NOP, 1'b1, 0, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      instructions.push_back(instr(OP_SEND, 1'b1, 3, 1'b0, 8, 1'b0, 1'b0, 0, 1'b1, tag));
      load_column_istore(column, 0, instructions, 2);
      for (int slot = 0; slot < 4; slot++) load_column_context(column, slot, 2, context_word(8, 4, 1'b0, 8'd0, 1'b0));
    end
    for (int tile = 0; tile < tile_count; tile++) begin
      other = 4 * ((tile + 6) % 12);
      instructions.delete();
      instructions.push_back(instr(OP_NOP, 1'b0, 15, 1'b0, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
      instructions.push_back(instr(OP_ADD, 1'b1, 3, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1,
                                   engine_tag(engine_x(other), engine_y(other), 2)));
      load_istore(4 * tile, 0, instructions);
    end
    for (int e = 0; e < engine_count; e++) begin
      other = 4 * ((e / 4 + 6) % 12) + engine_slot(e);
      column = tile_column(e / 4);
      tag = gb_tag(column_channel(column, 0), column_tag(column, 0));
      for (int i = 0; i < 4; i++)
        results.expect_word(e, member_tag(tag, engine_slot(e)), store[other][i] + store[other][4 + i]);
    end
    nodes[0] = kernel_entry(1, 0, 0, 1'b0, 0, 1'b0, 0, 4'b0000, 0);
    nodes[1] = kernel_entry(1, 2, 0, 1'b0, 3, 1'b1, 4, 4'b0100, 0);
    nodes[2] = 32'd0;
    nodes[3] = 32'd0;
    for (column = 0; column < COLUMNS; column++) load_column_kernel(column, 0, nodes);
    chain_send(1'b0);
    start_task(2 * tile_count);
    finish_task(4 * ENGINES, 0, 3000, "results routed to engines");
  endtask

  // Phase three: every context takes more words than it holds, so each of its entries keeps the
  // last word that landed there. Node 2 takes three BF16 operands an instance into context 2,
  // which holds two, drains the dot product of the last two with the B words of context 1 into
  // entry 4, and its FLOW sends entries 4 to 12, the drained entry first. Only the context free
  // puts the second instance's operands back at the base, and only the drain wait keeps FLOW
  // from reading entry 4 before the drain result is written. Between the instances node 2 is
  // never done, so its word counts must have arrived by the quiet-time rule alone. Context 3
  // takes its words in three waves, 20 and then 13 cycles apart, so its fill pointer must step
  // only on a word, never on an idle cycle. Node 3 runs once at START: four single BF16 products
  // whose drains reach W in four cycles in a row in the middle of a run of ALU results, so each
  // finds the one before still held.
  localparam int STORE_SENT = 9;
  localparam int HELD_DRAINS = 4;
  localparam int HELD_ADDS = 10;
  localparam int WAVE_GAPS [2] = '{20, 13};

  task automatic run_store_phase();
    logic [15:0] passes [ENGINES][12];        // context 1, entries 2 to 7, twice over
    logic [15:0] short_a [ENGINES][5];        // context 0, entries 8 to 10
    logic [15:0] short_b [ENGINES][3];        // context 3, entries 11 and 12
    logic [15:0] operands [ENGINES][2][3];
    logic [15:0] sent [STORE_SENT];
    logic [15:0] words [$];
    logic [15:0] a_vector [$];
    logic [15:0] b_vector [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    logic [31:0] status;
    logic [7:0] tag;
    int column;
    int slot;

    for (column = 0; column < COLUMNS; column++)
      for (slot = 0; slot < 4; slot++) begin
        tag = gb_tag(column_channel(column, slot), column_tag(column, slot));
        instructions.delete();
        instructions.push_back(instr(OP_MACBF, 1'b1, 1, 1'b1, 0, 1'b0, 1'b0, 2, 1'b0, 8'd4));
        instructions.push_back(instr(OP_SEND, 1'b1, STORE_SENT - 1, 1'b0, 4, 1'b0, 1'b0, 0, 1'b1, tag));
        for (int i = 0; i < HELD_DRAINS; i++)
          instructions.push_back(instr(OP_MACBF, 1'b0, 0, 1'b0, 6 + i % 2, 1'b0, 1'b0, 6 + (i / 2 + i) % 2, 1'b1, tag));
        instructions.push_back(instr(OP_ADD, 1'b1, HELD_ADDS - 1, 1'b0, 5, 1'b0, 1'b0, 6, 1'b1, tag));
        load_column_istore(column, slot, instructions);
        column_header(CFG_CONTEXT, column, slot, 0, 4, 8'd0);
        chain_add(column, context_word(8, 3, 1'b0, 8'd0, 1'b0));
        chain_add(column, context_word(2, 6, 1'b0, 8'd0, 1'b0));
        chain_add(column, context_word(0, 2, 1'b0, 8'd0, 1'b0));
        chain_add(column, context_word(11, 2, 1'b0, 8'd0, 1'b0));
      end
    nodes[0] = 32'd0;
    nodes[1] = 32'd0;
    nodes[2] = kernel_entry(2, 0, 1, 1'b1, 0, 1'b0, 3, 4'b0100, 0);
    nodes[3] = kernel_entry(1, 2, 0, 1'b0, 0, 1'b0, 0, 4'b0000, 0);
    for (column = 0; column < COLUMNS; column++)
      for (slot = 0; slot < 4; slot++) load_column_kernel(column, slot, nodes);
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      // In the first instance the two products share an exponent and cancel to 259 / 2048, which
      // lies halfway between two BF16 values. The drain must round it up to the even one, 0x3E02,
      // so no bit below the products may be set in the first add.
      words.delete();
      for (int i = 0; i < 12; i++) begin
        passes[e][i] = (i == 6) ? 16'h3F98 : (i == 7) ? 16'h3F89 : (i >= 10) ? random_bf16() : random16();
        words.push_back(passes[e][i]);
      end
      gb_load(e, 1, words);
      words.delete();
      for (int i = 0; i < 5; i++) begin
        short_a[e][i] = random16();
        words.push_back(short_a[e][i]);
      end
      gb_load(e, 0, words);
      for (int i = 0; i < 3; i++) short_b[e][i] = random16();
      for (int round = 0; round < 2; round++)
        for (int i = 0; i < 3; i++) operands[e][round][i] = random_bf16();
      operands[e][0][2] = 16'h3F81;
      operands[e][0][1] = 16'hBF80;
    end
    wait_gb_loaded();

    // context 3 waves: each engine is in the same place of its channel's queue every time
    for (int wave = 0; wave < 3; wave++) begin
      for (int e = 0; e < engine_count; e++)
        gb_offer(e % CHANNELS, short_b[e][wave], engine_tag(engine_x(e), engine_y(e), 3));
      if (wave < 2) repeat (WAVE_GAPS[wave]) @(posedge core_clk);
    end
    wait_gb_loaded();

    // node 3: entries 5 to 7 hold passes 9 to 11. The drains go to a source of their own, since
    // they may leave behind ALU results issued after them.
    for (int e = 0; e < engine_count; e++) begin
      column = tile_column(e / 4);
      slot = engine_slot(e);
      tag = gb_tag(column_channel(column, slot), column_tag(column, slot));
      for (int i = 0; i < HELD_DRAINS; i++) begin
        a_vector.delete();
        b_vector.delete();
        a_vector.push_back(passes[e][10 + i % 2]);
        b_vector.push_back(passes[e][10 + (i / 2 + i) % 2]);
        results.expect_word(2 * ENGINES + CHANNELS + e, tag, macbf_dot(a_vector, b_vector));
      end
      for (int i = 0; i < HELD_ADDS; i++)
        results.expect_word(ENGINES + CHANNELS + e, tag, passes[e][9] + passes[e][10]);
    end

    start_task(2 * ENGINES);
    for (int round = 0; round < 2; round++) begin
      for (int e = 0; e < engine_count; e++) begin
        a_vector.delete();
        b_vector.delete();
        words.delete();
        a_vector.push_back(operands[e][round][2]);
        a_vector.push_back(operands[e][round][1]);
        for (int i = 0; i < 2; i++) b_vector.push_back(passes[e][6 + i]);
        for (int i = 0; i < 3; i++) words.push_back(operands[e][round][i]);
        sent[0] = macbf_dot(a_vector, b_vector);
        if (round == 0 && sent[0] !== 16'h3E02) fail($sformatf("model gives %h for the rounding tie", sent[0]));
        for (int i = 1; i <= 3; i++) sent[i] = passes[e][8 + i];
        sent[4] = short_a[e][3];
        sent[5] = short_a[e][4];
        sent[6] = short_a[e][2];
        sent[7] = short_b[e][2];
        sent[8] = short_b[e][1];
        for (int i = 0; i < STORE_SENT; i++) expect_column_result(e, sent[i]);
        gb_load(e, 2, words);
      end
      // the next operands go out only once every engine has freed its context
      if (round == 0) begin
        wait_arrivals(3000, "programs, phase three");
        repeat (50) @(posedge core_clk);
        host.expect_value(REG_STORED_WORDS, 32'((STORE_SENT + HELD_ADDS + HELD_DRAINS) * ENGINES),
                          "STORED_WORDS between instances");
        host.expect_value(REG_CHANNEL_WORDS, 32'((STORE_SENT + HELD_ADDS + HELD_DRAINS) * ENGINES),
                          "CHANNEL_WORDS between instances");
        host.expect_value(REG_NODES_DONE, 32'(ENGINES), "NODES_DONE between instances");
        host.read(REG_STATUS, status);
        if (status[1:0] != 2'b01) fail($sformatf("programs, phase three: STATUS %h between instances", status));
      end
    end
    finish_task((2 * STORE_SENT + HELD_ADDS + HELD_DRAINS) * ENGINES, 0, 5000, "programs, phase three");
  endtask

  // Phase four: every engine doubles each entry of its store through the FU write port, one
  // repeat an entry, and its ST block sends the whole store back, starting with the entry
  // that the last repeat wrote. The node is node 3, the last one a scheduler picks.
  // Node 2 goes first: two single BF16 products to the GB, then a MAC8 whose drain meets the
  // first product's drain at W, and an ADD right behind it, which meets the second product's
  // drain while the first still waits in the holding register. The FU must hold that ADD
  // back, or a product is lost. The MAC8 and the ADD write entries 14 and 15, which node 3
  // doubles and sends with the rest. The products reuse the instructions that phase three
  // left in entries 2 and 3, which saves chain words.
  task automatic run_store_writes();
    logic [15:0] values [$];
    logic [15:0] a_vector [$];
    logic [15:0] b_vector [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    logic [7:0] tag;

    nodes[0] = 32'd0;
    nodes[1] = 32'd0;
    nodes[2] = kernel_entry(1, 2, 0, 1'b0, 0, 1'b0, 0, 4'b0000, 0);
    nodes[3] = kernel_entry(1, 6, 0, 1'b0, 7, 1'b1, 0, 4'b0000, 0);
    for (int column = 0; column < COLUMNS; column++)
      for (int slot = 0; slot < 4; slot++) begin
        tag = gb_tag(column_channel(column, slot), column_tag(column, slot));
        instructions.delete();
        instructions.push_back(instr(OP_MACBF, 1'b0, 0, 1'b0, 6, 1'b0, 1'b0, 6, 1'b1, tag));
        instructions.push_back(instr(OP_MACBF, 1'b0, 0, 1'b0, 7, 1'b0, 1'b0, 7, 1'b1, tag));
        instructions.push_back(instr(OP_MAC8, 1'b0, 5, 1'b1, 0, 1'b0, 1'b0, 8, 1'b0, 8'd14));
        instructions.push_back(instr(OP_ADD, 1'b1, 0, 1'b0, 10, 1'b0, 1'b0, 11, 1'b0, 8'd15));
        instructions.push_back(instr(OP_ADD, 1'b1, STORE_ENTRIES - 1, 1'b1, 0, 1'b0, 1'b0, 0, 1'b0, 8'd0));
        instructions.push_back(instr(OP_SEND, 1'b1, STORE_ENTRIES - 1, 1'b0, STORE_ENTRIES - 1, 1'b0, 1'b0, 0,
                                     1'b1, tag));
        load_column_istore(column, slot, instructions, 2);
        load_column_context(column, slot, 0, context_word(0, STORE_ENTRIES, 1'b0, 8'd0, 1'b0));
        load_column_kernel(column, slot, nodes);
      end
    chain_send();
    for (int e = 0; e < engine_count; e++) begin
      values.delete();
      for (int i = 0; i < STORE_ENTRIES; i++) values.push_back((i == 6 || i == 7) ? random_bf16() : random16());
      gb_load(e, 0, values);

      // node 2
      tag = gb_tag(column_channel(tile_column(e / 4), engine_slot(e)), column_tag(tile_column(e / 4), engine_slot(e)));
      for (int k = 0; k < 2; k++) begin
        a_vector.delete();
        a_vector.push_back(values[6 + k]);
        results.expect_word(2 * ENGINES + CHANNELS + e, tag, macbf_dot(a_vector, a_vector));
      end
      a_vector.delete();
      b_vector.delete();
      for (int i = 0; i < 6; i++) begin
        a_vector.push_back(values[i]);
        b_vector.push_back(values[8 + i]);
      end
      values[14] = mac8_dot(a_vector, b_vector, 5'(engine_slot(e)));
      values[15] = values[10] + values[11];

      for (int i = 0; i < STORE_ENTRIES; i++)
        expect_column_result(e, 16'(2 * values[(i + STORE_ENTRIES - 1) % STORE_ENTRIES]));
    end
    wait_gb_loaded();
    start_task(2 * ENGINES);
    finish_task((STORE_ENTRIES + 2) * ENGINES, 0, 5000, "programs, phase four");
  endtask

  // MODES
  // Clusters of one, two and four side by side. Each member multiplies the leader's shared
  // vector, fanned out to it, by a private vector of its own and stores the sum to its
  // tile's channel, the member index added to the tag.
  int refused_total = 0;
  localparam int LATE_CYCLES = 20;          // private words of the late slot follow the others

  function automatic bit slot_leads(int mode, int slot);
    return (mode == 1) ? (slot % 2 == 0) : (mode == 2) ? (slot == 0) : 1'b1;
  endfunction

  task automatic modes_phase(int column_mode [COLUMNS], int instances, bit refuse, string where);
    int mode;
    int leader_slot [ENGINES];
    int base_tag [ENGINES];
    int shift [ENGINES];
    int leaders;
    int leader;
    int late_slot;
    logic [15:0] shared [ENGINES][4];
    logic [15:0] own [ENGINES][4];
    logic [15:0] shared_vector [$];
    logic [15:0] own_vector [$];
    logic [31:0] instructions [$];
    logic [31:0] nodes [4];
    logic [31:0] status;
    logic [31:0] count;
    int tile;

    leaders = 0;
    for (int e = 0; e < engine_count; e++) begin
      tile = e / 4;
      mode = column_mode[tile_column(tile)];
      leader_slot[e] = (mode == 1) ? (engine_slot(e) & 2) : (mode == 2) ? 0 : engine_slot(e);
      base_tag[e] = (mode == 2) ? 0 : leader_slot[e];
      shift[e] = tile_column(tile) + 1;
      if (leader_slot[e] == engine_slot(e)) begin
        leaders++;
        instructions.delete();
        instructions.push_back(instr(OP_MAC8, 1'b1, 3, 1'b1, 0, 1'b0, 1'b0, 4, 1'b0, 8'd8));
        instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 8, 1'b0, 1'b0, 0, 1'b1,
                                     gb_tag(tile % 8, base_tag[e])));
        load_istore(e, 0, instructions);
      end
    end

    // Modes go by column, so every slot of a column has the same kernel, contexts and shift
    for (int column = 0; column < COLUMNS; column++) begin
      load_column_mode(column, column_mode[column]);
      for (int slot = 0; slot < 4; slot++) begin
        // A slot that leads no cluster gets two more instances, which must stay idle. Slots
        // are written in rising order, so a leader's entry also shows a later write that
        // lands in the wrong slot.
        for (int node = 0; node < 4; node++) nodes[node] = 32'd0;
        nodes[0] = kernel_entry(instances + (slot_leads(column_mode[column], slot) ? 0 : 2), 0, 0, 1'b0, 1, 1'b1, 8,
                                4'b0011, 0);
        load_column_kernel(column, slot, nodes);
        load_column_context(column, slot, 0, context_word(0, 4, 1'b1, 8'd0, 1'b0));
        load_column_context(column, slot, 1, context_word(4, 4, 1'b0, 8'd0, 1'b0));
        load_column_shift(column, slot, column + 1);
      end
    end
    chain_send(1'b0);
    start_task(leaders);

    // Every tile now has nodes waiting for operands, so each of these transfers is refused
    // by every tile it addresses. Applied, each would change a result.
    if (refuse) begin
      repeat (40) @(posedge core_clk);
      config_unsure = 1'b1;
      instructions.delete();
      instructions.push_back(instr(OP_SEND, 1'b1, 0, 1'b0, 8, 1'b0, 1'b0, 0, 1'b1, gb_tag(1, 0)));
      load_istore(0, 1, instructions);
      load_column_mode(2, 0);
      engine_header(CFG_CONTEXT, 4 * tile_at(1, 3) + 1, 1, 1, 8'd0);
      engine_data(4 * tile_at(1, 3) + 1, context_word(12, 4, 1'b0, 8'd0, 1'b0));
      nodes[0] = kernel_entry(5, 0, 0, 1'b0, 1, 1'b1, 8, 4'b0011, 0);
      load_tile_kernel(tile_at(3, 1), 0, nodes);
      load_shift(4 * tile_at(0, 2) + 3, 9);
      config_unsure = 1'b0;
      chain_send();
      repeat (60) @(posedge core_clk);
      refused_total += 6;                   // ISTORE, MODE in two tiles, CONTEXT, KERNEL, ENGCFG
      host.expect_value(REG_CFG_ERRORS, 32'(refused_total), "CFG_ERRORS after refused transfers");
      host.read(REG_STATUS, status);
      if (status[2:0] != 3'b101) fail($sformatf("%s: STATUS %h after refused transfers", where, status));
    end

    // One slot a round gets its private words late, so in every cluster the node must wait
    // for a member whose own words are still missing.
    for (int round = 0; round < instances; round++) begin
      late_slot = 3 - round % 4;
      for (int e = 0; e < engine_count; e++)
        for (int i = 0; i < 4; i++) begin
          shared[e][i] = random16();
          own[e][i] = random16();
        end
      for (int e = 0; e < engine_count; e++) begin
        leader = 4 * (e / 4) + leader_slot[e];
        if (leader == e)
          for (int i = 0; i < 4; i++) gb_offer(e % 8, shared[e][i], engine_tag(engine_x(e), engine_y(e), 0));
        if (engine_slot(e) != late_slot)
          for (int i = 0; i < 4; i++) gb_offer(e % 8, own[e][i], engine_tag(engine_x(e), engine_y(e), 1));
        shared_vector.delete();
        own_vector.delete();
        for (int i = 0; i < 4; i++) begin
          shared_vector.push_back(shared[leader][i]);
          own_vector.push_back(own[e][i]);
        end
        results.expect_word(e, gb_tag((e / 4) % 8, (base_tag[e] + (engine_slot(e) ^ leader_slot[e])) % 4),
                            mac8_dot(shared_vector, own_vector, 5'(shift[e])));
      end
      repeat (LATE_CYCLES) @(posedge core_clk);
      for (int e = 0; e < engine_count; e++)
        if (engine_slot(e) == late_slot)
          for (int i = 0; i < 4; i++) gb_offer(e % 8, own[e][i], engine_tag(engine_x(e), engine_y(e), 1));
      wait_arrivals(4000, where);
    end

    // START may or may not clear CFG_ERRORS, so the count is checked apart
    finish_task(ENGINES * instances, -1, 4000, where);
    host.read(REG_CFG_ERRORS, count);
    if (count != refused_total && count != 0) fail($sformatf("%s: CFG_ERRORS %0d", where, count));
    host.write(REG_STATUS, STATUS_REFUSED);
    host.expect_value(REG_STATUS, 32'h0, "STATUS after clearing the refusal bit");
  endtask

  task automatic run_modes();
    int first [COLUMNS] = '{0, 1, 2, 2};
    int second [COLUMNS] = '{2, 2, 1, 0};
    int acks [COLUMNS] = '{2, 3, 1, 0};
    int ack_tiles [12];
    bench_reset();
    for (int c = 0; c < channel_count; c++) gb_drain_percent[c] = 35;
    modes_phase(first, 2, 1'b1, "modes 0, 1, 2, 2");
    modes_phase(second, 1, 1'b0, "modes 2, 2, 1, 0");
    for (int c = 0; c < channel_count; c++) gb_drain_percent[c] = 100;
    // Tile (1, 2) runs in mode 1 inside the mode-3 column, so there the FLOW blocks of slot 2
    // also wait for EE3
    for (int tile = 0; tile < tile_count; tile++) ack_tiles[tile] = acks[tile_column(tile)];
    ack_tiles[tile_at(1, 0)] = 2;
    ack_tiles[tile_at(1, 2)] = 1;
    ack_phase(acks, ack_tiles, "acknowledgements, modes 2, 3, 1, 0 with tiles (1, 0) and (1, 2) in modes 2 and 1");
    check_quiet("modes");
  endtask
