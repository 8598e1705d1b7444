  // CONFIGURATION WORDS
  logic [31:0] program_words[$];

  function automatic logic [31:0] header(logic [3:0] kind, int engine, int index, int count,
                                         logic [7:0] immediate = 8'd0);
    return chain_header(kind, planned_ty, 1'b0, engine, index, count, immediate);
  endfunction

  task automatic add_coord(int tx, int ty);
    program_words.push_back(coord_word(tx, ty));
  endtask

  task automatic add_mode(int mode);
    program_words.push_back(header(CFG_MODE, 0, 0, 0, 8'(mode)));
  endtask

  task automatic add_start();
    program_words.push_back(header(CFG_START, 0, 0, 0));
  endtask

  // OUT_SHIFT in immediate[4:0], the stream enable in immediate[5]
  task automatic add_shift(int engine, int shift, bit stream = 1'b0);
    program_words.push_back(header(CFG_ENGCFG, engine, 0, 0, {2'b00, stream, 5'(shift)}));
  endtask

  task automatic add_block(logic [3:0] kind, int engine, int index, logic [31:0] words[$]);
    program_words.push_back(header(kind, engine, index, words.size()));
    foreach (words[i]) program_words.push_back(words[i]);
  endtask

  task automatic add_istore(int engine, int index, logic [31:0] words[$]);
    add_block(CFG_ISTORE, engine, index, words);
  endtask

  task automatic add_kernel(int slot, logic [31:0] entries[$]);
    while (entries.size() < 4) entries.push_back(32'd0);
    add_block(CFG_KERNEL, slot, 0, entries);
  endtask

  task automatic add_context(int engine, int index, logic [31:0] words[$]);
    add_block(CFG_CONTEXT, engine, index, words);
  endtask

  task automatic add_opstore(int engine, int index, logic [15:0] values[$]);
    logic [31:0] words[$];
    foreach (values[i]) words.push_back({16'd0, values[i]});
    add_block(CFG_OPSTORE, engine, index, words);
  endtask

  // Clears every kernel table, so that START wakes only the nodes a test sets
  task automatic add_clear_kernels();
    logic [31:0] none[$];
    for (int slot = 0; slot < 4; slot++) add_kernel(slot, none);
  endtask

  task automatic send_program();
    send_config(program_words);
    program_words.delete();
    wait_config();
  endtask

  // Reset, then the coordinates coord_gap cycles after the first cycle out of reset
  int coord_gap = 1;

  task automatic bring_up(int tx, int ty, int reset_cycles = 4);
    reset_tile(reset_cycles, tx, ty);
    release_reset();
    wait_cycles(coord_gap);
    add_coord(tx, ty);
    send_program();
  endtask

  // DATA
  function automatic logic [15:0] random_bf16(int spread = 8);
    logic [15:0] value;
    value = 16'($urandom);
    value[14:7] = 8'(127 + $urandom_range(0, 2 * spread) - spread);
    return value;
  endfunction

  // Operands that hit the corners of both number formats
  function automatic logic [15:0] corner_value();
    logic [15:0] pool[$];
    pool = '{16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC1, 16'h0040, 16'h8001, 16'h0080,
             16'h7F7F, 16'hFF7F, 16'h3F80, 16'hBF80, 16'h3F88, 16'h3F81, 16'h3FC0, 16'h3B80, 16'h4B80,
             16'h007F, 16'h0081, 16'h00FF, 16'h7FFF, 16'h8080, 16'h00C0, 16'h80C0, 16'h0100};
    case ($urandom_range(0, 3))
      0: return pool[$urandom_range(0, pool.size() - 1)];
      1: return 16'($urandom);
      default: return random_bf16(20);
    endcase
  endfunction

  // PRODUCERS
  // A bench producer sends one block of words an instance to a context and waits for the
  // acknowledgement of instance i before it sends instance i + 1.
  typedef struct {
    int lane;
    logic [7:0] destination;
    logic [7:0] ack_key;                    // producer tag the acknowledgements carry
    int ack_base;                           // acknowledgements with this key from earlier phases
    int words;
    int instances;
    int sent;
    int delay_max;
    int delay_parity;                       // -1: random delay, else the full delay on instances of this parity
    longint ready_at;
  } producer_t;

  producer_t producers[$];

  function automatic int acks_for(logic [7:0] key);
    return acks_seen.exists(key) ? acks_seen[key] : 0;
  endfunction

  task automatic add_producer(int lane, logic [7:0] destination, logic [7:0] ack_key, int words,
                              int instances, int delay_max = 0, int delay_parity = -1);
    producer_t item;
    item.lane = lane;
    item.destination = destination;
    item.ack_key = ack_key;
    item.ack_base = acks_for(ack_key);
    item.words = words;
    item.instances = instances;
    item.sent = 0;
    item.delay_max = delay_max;
    item.delay_parity = delay_parity;
    item.ready_at = -1;
    producers.push_back(item);
  endtask


  // One step of every producer; returns whether any has instances left to send
  task automatic run_producers(output bit busy);
    busy = 1'b0;
    foreach (producers[p]) begin
      if (producers[p].sent >= producers[p].instances) continue;
      busy = 1'b1;
      if (producers[p].sent > acks_for(producers[p].ack_key) - producers[p].ack_base) continue;
      if (producers[p].ready_at < 0) begin
        if (producers[p].delay_parity < 0)
          producers[p].ready_at = cycle + $urandom_range(0, producers[p].delay_max);
        else
          producers[p].ready_at = cycle + ((producers[p].sent % 2 == producers[p].delay_parity) ?
                                           producers[p].delay_max : 0);
        continue;
      end
      if (cycle < producers[p].ready_at) continue;
      for (int i = 0; i < producers[p].words; i++) send_word(producers[p].lane, producers[p].destination, corner_value());
      producers[p].sent++;
      producers[p].ready_at = -1;
    end
  endtask

  task automatic drive_producers(int limit);
    bit busy;
    int waited;
    waited = 0;
    forever begin
      run_producers(busy);
      if (!busy) break;
      @(negedge core_clk);
      if (++waited > limit) fail("producers did not finish");
    end
    producers.delete();
  endtask
