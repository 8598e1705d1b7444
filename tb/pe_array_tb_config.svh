  // CHAIN WORDS
  // Words collect per column and go out together, one CFG_PUSH a cycle, taking the columns in
  // turn so that all four chains fill at once.
  logic [31:0] chain_words [COLUMNS][$];

  function automatic void chain_add(int column, logic [31:0] word);
    chain_words[column].push_back(word);
  endfunction

  function automatic void engine_header(logic [3:0] kind, int engine, int index, int count,
                                        logic [7:0] immediate);
    int tile;
    tile = engine / 4;
    chain_add(tile_column(tile), chain_header(kind, tile_row(tile), 1'b0, engine_slot(engine), index, count,
                                              immediate));
  endfunction

  function automatic void engine_data(int engine, logic [31:0] word);
    chain_add(tile_column(engine / 4), word);
  endfunction

  function automatic void column_header(logic [3:0] kind, int column, int slot, int index, int count,
                                        logic [7:0] immediate);
    chain_add(column, chain_header(kind, 0, 1'b1, slot, index, count, immediate));
  endfunction

  task automatic chain_send(bit settle = 1'b1);
    int ids [$];
    int id;
    bit more;
    ahb_resp_t resp;
    logic [31:0] rdata;
    more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int column = 0; column < COLUMNS; column++)
        if (chain_words[column].size() > 0) begin
          host.issue(1'b1, REG_CFG_PUSH + 32'(4 * column), chain_words[column].pop_front(), id);
          ids.push_back(id);
          more = 1'b1;
        end
    end
    foreach (ids[i]) begin
      host.wait_for(ids[i], resp, rdata);
      if (resp != RESP_OKAY) fail($sformatf("CFG_PUSH answered %s", resp.name()));
    end
    // Operand words through the GB must not overtake the CONTEXT words still in a column FIFO.
    // A caller that starts a task next skips the wait, because START follows the words through
    // the same FIFOs and no operand goes in before it.
    if (settle) repeat (20) @(posedge core_clk);
  endtask

  // WRITTEN STATE
  // The bench keeps what it last wrote into every instruction store, kernel table, engine
  // setting and mode word, and skips entries that already hold the value, because each chain
  // word costs a fab_clk cycle on the bus. A core reset clears the kernels to 0 instances and
  // leaves the rest undefined. Transfers that the tiles may refuse are sent whole and forgotten.
  // The writers are methods of a class so that Verilator compiles each of them once.
  int tile_count = 12;
  int node_count = 4;
  bit config_unsure = 1'b0;

  class config_writer;
    logic [31:0] istore_written [ENGINES][8];
    bit          istore_known [ENGINES][8];
    logic [31:0] kernel_written [12][4][4];
    logic [7:0]  setting_written [ENGINES];
    bit          setting_known [ENGINES];
    int          mode_written [12];

    function void forget();
      for (int e = 0; e < engine_count; e++) begin
        setting_known[e] = 1'b0;
        for (int i = 0; i < node_count + node_count; i++) istore_known[e][i] = 1'b0;
      end
      for (int tile = 0; tile < tile_count; tile++) begin
        mode_written[tile] = -1;
        for (int slot = 0; slot < node_count; slot++)
          for (int node = 0; node < node_count; node++) kernel_written[tile][slot][node] = 32'd0;
      end
    endfunction

    // Kernel entries with 0 instances are all alike
    function bit same_kernel(logic [31:0] a, logic [31:0] b);
      return (a[31:24] == 8'd0 && b[31:24] == 8'd0) || a == b;
    endfunction

    // Tiles of one column, or the one tile
    function void target_tiles(int column, int tile, output int tiles [$]);
      tiles.delete();
      if (tile >= 0) tiles.push_back(tile);
      else for (int t = 0; t < tile_count; t++) if (tile_column(t) == column) tiles.push_back(t);
    endfunction

    function void header_to(int column, int tile, logic [3:0] kind, int slot, int index, int count,
                            logic [7:0] immediate);
      if (tile >= 0) chain_add(column, chain_header(kind, tile_row(tile), 1'b0, slot, index, count, immediate));
      else chain_add(column, chain_header(kind, 0, 1'b1, slot, index, count, immediate));
    endfunction

    // Instructions from entry index on, at one slot of one tile or of every tile of a column
    function void istore(int column, int tile, int slot, int index, logic [31:0] words [$]);
      int tiles [$];
      int first;
      int last;
      int engine;
      int entry;
      target_tiles(column, tile, tiles);
      first = -1;
      last = -1;
      foreach (words[i])
        foreach (tiles[t]) begin
          engine = 4 * tiles[t] + slot;
          entry = (index + i) % 8;
          if (config_unsure || !istore_known[engine][entry] || istore_written[engine][entry] != words[i]) begin
            if (first < 0) first = i;
            last = i;
          end
        end
      if (first < 0) return;
      header_to(column, tile, CFG_ISTORE, slot, (index + first) % 8, last - first + 1, 8'd0);
      for (int i = first; i <= last; i++) begin
        chain_add(column, words[i]);
        foreach (tiles[t]) begin
          engine = 4 * tiles[t] + slot;
          istore_written[engine][(index + i) % 8] = words[i];
          istore_known[engine][(index + i) % 8] = !config_unsure;
        end
      end
    endfunction

    function void kernel(int column, int tile, int slot, logic [31:0] nodes [4]);
      int tiles [$];
      int first;
      int last;
      target_tiles(column, tile, tiles);
      first = -1;
      last = -1;
      for (int node = 0; node < node_count; node++)
        foreach (tiles[t])
          if (config_unsure || !same_kernel(kernel_written[tiles[t]][slot][node], nodes[node])) begin
            if (first < 0) first = node;
            last = node;
          end
      if (first < 0) return;
      header_to(column, tile, CFG_KERNEL, slot, first, last - first + 1, 8'd0);
      for (int node = first; node <= last; node++) begin
        chain_add(column, nodes[node]);
        // an entry that may be refused is unknown, which no task's entry ever equals
        foreach (tiles[t]) kernel_written[tiles[t]][slot][node] = config_unsure ? 32'hFFFF_FFFF : nodes[node];
      end
    endfunction

    function void setting(int column, int tile, int slot, logic [7:0] value);
      int tiles [$];
      bit changed;
      int engine;
      target_tiles(column, tile, tiles);
      changed = 1'b0;
      foreach (tiles[t]) begin
        engine = 4 * tiles[t] + slot;
        if (config_unsure || !setting_known[engine] || setting_written[engine] != value) changed = 1'b1;
      end
      if (!changed) return;
      header_to(column, tile, CFG_ENGCFG, slot, 0, 0, value);
      foreach (tiles[t]) begin
        engine = 4 * tiles[t] + slot;
        setting_written[engine] = value;
        setting_known[engine] = !config_unsure;
      end
    endfunction

    function void mode(int column, int tile, int value);
      int tiles [$];
      bit changed;
      target_tiles(column, tile, tiles);
      changed = 1'b0;
      foreach (tiles[t]) if (config_unsure || mode_written[tiles[t]] != value) changed = 1'b1;
      if (!changed) return;
      header_to(column, tile, CFG_MODE, 0, 0, 0, 8'(value));
      foreach (tiles[t]) mode_written[tiles[t]] = config_unsure ? -1 : value;
    endfunction
  endclass

  config_writer written = new;

  always @(negedge core_rst_n) written.forget();

  // PROGRAM PIECES
  function automatic void load_istore(int engine, int index, logic [31:0] words [$]);
    written.istore(tile_column(engine / 4), engine / 4, engine_slot(engine), index, words);
  endfunction

  function automatic void load_contexts(int engine, logic [31:0] words [$]);
    engine_header(CFG_CONTEXT, engine, 0, words.size(), 8'd0);
    foreach (words[i]) engine_data(engine, words[i]);
  endfunction

  function automatic void load_opstore(int engine, int index, logic [15:0] words [$]);
    engine_header(CFG_OPSTORE, engine, index, words.size(), 8'd0);
    foreach (words[i]) engine_data(engine, {16'd0, words[i]});
  endfunction

  // ENGCFG carries OUT_SHIFT in immediate[4:0] and the stream enable in immediate[5]
  function automatic logic [7:0] engine_setting(int shift, bit stream);
    return {2'b00, stream, 5'(shift)};
  endfunction

  function automatic void load_shift(int engine, int shift, bit stream = 1'b0);
    written.setting(tile_column(engine / 4), engine / 4, engine_slot(engine), engine_setting(shift, stream));
  endfunction

  // Kernel entries for all four nodes of one scheduler slot in every tile of a column
  function automatic void load_column_kernel(int column, int slot, logic [31:0] nodes [4]);
    written.kernel(column, -1, slot, nodes);
  endfunction

  function automatic void load_tile_kernel(int tile, int slot, logic [31:0] nodes [4]);
    written.kernel(tile_column(tile), tile, slot, nodes);
  endfunction

  // The same entries for the engine at one slot in every tile of a column
  function automatic void load_column_istore(int column, int slot, logic [31:0] words [$], int index = 0);
    written.istore(column, -1, slot, index, words);
  endfunction

  function automatic void load_column_context(int column, int slot, int index, logic [31:0] word);
    column_header(CFG_CONTEXT, column, slot, index, 1, 8'd0);
    chain_add(column, word);
  endfunction

  function automatic void load_column_shift(int column, int slot, int shift, bit stream = 1'b0);
    written.setting(column, -1, slot, engine_setting(shift, stream));
  endfunction

  function automatic void load_column_mode(int column, int mode);
    written.mode(column, -1, mode);
  endfunction

  function automatic void load_tile_mode(int tile, int mode);
    written.mode(tile_column(tile), tile, mode);
  endfunction

  // Mode 0 everywhere and the same kernel in every scheduler: nodes 0 to used - 1 each run
  // CAL block 0 for a number of instances and wait for no operands.
  function automatic void load_uniform_kernels(int used, int instances);
    logic [31:0] nodes [4];
    for (int node = 0; node < 4; node++)
      nodes[node] = (node < used) ? kernel_entry(instances, 0, 0, 1'b0, 0, 1'b0, 0, 4'b0000, 0) : 32'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      load_column_mode(column, 0);
      for (int slot = 0; slot < 4; slot++) load_column_kernel(column, slot, nodes);
    end
  endfunction

  // LOADS THROUGH THE GB
  // Operands go in as data words through the GB, far faster than CFG_PUSH. All words for
  // one engine take one channel, so they fill its context in order.
  function automatic void gb_load(int engine, int context_index, logic [15:0] words [$]);
    foreach (words[i])
      gb_offer(engine % CHANNELS, words[i], engine_tag(engine_x(engine), engine_y(engine), context_index));
  endfunction

  // The last credit returns as the word leaves the exit router, so the wait allows for the
  // longest path through the L after it.
  task automatic wait_gb_loaded();
    bit busy;
    int cycles;
    busy = 1'b1;
    cycles = 0;
    while (busy && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
      busy = 1'b0;
      for (int c = 0; c < channel_count; c++)
        if (gb_queue[c].size() > 0 || gb_in_credits[c] != gb_in_credit_level[c]) busy = 1'b1;
    end
    if (busy) fail("operand words through the GB never all went in");
    repeat (24) @(posedge core_clk);
  endtask

  // TASK CONTROL
  int task_nodes = 0;

  // The write of CTRL is posted, so a read behind it shows that START has left the registers.
  // The wait after it covers the chain, because no producer may send before its consumer's
  // tile has started.
  task automatic start_task(int nodes);
    logic [31:0] status;
    task_nodes = nodes;
    host.write(REG_EXPECTED_NODES, 32'(nodes));
    host.write(REG_IRQ_EN, 32'h1);
    irq_expected = 1'b1;
    host.write(REG_CTRL, 32'h1);
    host.read(REG_STATUS, status);
    repeat (8) @(posedge core_clk);
  endtask

  // Waits for irq, then checks the completion registers and clears done. A negative
  // refusal count leaves CFG_ERRORS to the caller.
  task automatic finish_task(int stored_words, int refused, int timeout_cycles, string where);
    int cycles;
    logic [31:0] status;
    cycles = 0;
    while (!irq && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!irq) begin
      results.report_missing();
      fail($sformatf("%s: no irq after %0d cycles, %0d result words missing", where, timeout_cycles,
                     outstanding));
    end
    host.read(REG_STATUS, status);
    if (status[1:0] != 2'b10) fail($sformatf("%s: STATUS %h after irq", where, status));
    host.expect_value(REG_NODES_DONE, 32'(task_nodes), "NODES_DONE");
    host.expect_value(REG_STORED_WORDS, 32'(stored_words), "STORED_WORDS");
    host.expect_value(REG_CHANNEL_WORDS, 32'(stored_words), "CHANNEL_WORDS");
    if (refused >= 0) begin
      if (status[2] != (refused > 0)) fail($sformatf("%s: STATUS refusal bit %0d", where, status[2]));
      host.expect_value(REG_CFG_ERRORS, 32'(refused), "CFG_ERRORS");
    end

    host.write(REG_STATUS, STATUS_DONE);
    cycles = 0;
    while (irq && cycles < 20) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (irq) fail($sformatf("%s: irq still high after done was cleared", where));
    irq_expected = 1'b0;
    host.read(REG_STATUS, status);
    if (status[1:0] != 2'b00) fail($sformatf("%s: STATUS %h after done was cleared", where, status));
  endtask

  // Both resets from power-up, then the checks every run starts from
  task automatic bench_reset();
    int errors;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (5) @(posedge fab_clk);
    #0.3 fab_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    host.await_handshake("power-up", errors);
    host.expect_zeros('{REG_STATUS, REG_EXPECTED_NODES, REG_CFG_ERRORS, 32'h040},
                      '{"STATUS", "EXPECTED_NODES", "CFG_ERRORS", "unmapped address"}, "after reset");
    host.write(32'h040, 32'hFFFF_FFFF);
    host.expect_value(32'h040, 32'h0, "unmapped address after a write");
    check_quiet("after reset");
  endtask
