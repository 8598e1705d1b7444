  // RESULT CHECKER
  // Words of one source reach a channel in order, but sources that share a tag interleave
  // freely. Each tag is therefore checked as a set of possible read positions, one per source
  // stream, so equal values from two sources can never be matched to the wrong stream for
  // good. Results of the workload map go instead to the row of the engine that their tag
  // names, in arrival order, as the GB places them.
  localparam int SOURCES = 3 * ENGINES + CHANNELS;   // engines, looped-back channels, node 3 of each engine, drains
  localparam int GROUPS = 256;
  localparam int GROUP_STREAMS = 16;
  localparam int GROUP_STATES = 64;

  typedef logic [GROUP_STREAMS-1:0][7:0] group_state_t;

  // A dynamic array: Verilator 5.046 drops the first push_back into a fixed array of this
  // many queues when the push is made inside a function.
  logic [15:0]  expect_values [][$];
  bit           stream_listed [SOURCES * GROUPS];
  int           group_streams [GROUPS][$];
  group_state_t group_states [GROUPS][$];
  logic [15:0]  row_values [][$];
  int           row_taken [ENGINES];
  bit           placing = 1'b0;
  int           outstanding = 0;
  longint       arrivals = 0;
  longint       first_arrival_cycle = -1;
  longint       last_arrival_cycle = 0;
  longint       core_cycle = 0;

  final $display("core_clk cycles %0d", core_cycle);

  class result_checker;

    function void clear();
      expect_values = new[SOURCES * GROUPS];
      for (int key = 0; key < SOURCES * group_count; key++) stream_listed[key] = 1'b0;
      for (int group = 0; group < group_count; group++) begin
        group_streams[group].delete();
        group_states[group].delete();
        group_states[group].push_back('0);
      end
      row_values = new[ENGINES];
      for (int e = 0; e < engine_count; e++) row_taken[e] = 0;
      outstanding = 0;
    endfunction

    function void expect_word(int source, logic [7:0] tag, logic [15:0] value);
      int group;
      int key;
      group = int'(tag);
      key = GROUPS * source + group;
      if (!stream_listed[key]) begin
        if (group_streams[group].size() == GROUP_STREAMS) begin
          fail($sformatf("more than %0d sources with tag %h", GROUP_STREAMS, tag));
          return;
        end
        group_streams[group].push_back(key);
        stream_listed[key] = 1'b1;
      end
      if (expect_values[key].size() == 255) begin
        fail($sformatf("source %0d queues over 255 words with tag %h", source, tag));
        return;
      end
      expect_values[key].push_back(value);
      outstanding++;
    endfunction

    // The next result of an engine on its workload channel and tag
    function void expect_placed(int engine, logic [15:0] value);
      row_values[engine].push_back(value);
      outstanding++;
    endfunction

    function void place_arrival(int channel, logic [15:0] data, logic [7:0] tag);
      int engine;
      int column;
      engine = result_engine(tag);
      if (engine < 0 || workload_channel(engine) != channel) begin
        fail($sformatf("channel %0d delivered tag %h, which names no engine that stores there (data %h)", channel,
                       tag, data));
        return;
      end
      column = row_taken[engine];
      row_taken[engine]++;
      if (column >= row_values[engine].size())
        fail($sformatf("tag %h places %h at engine (%0d,%0d) column %0d, past its %0d results", tag, data,
                       engine_x(engine), engine_y(engine), column, row_values[engine].size()));
      else if (row_values[engine][column] != data)
        fail($sformatf("tag %h places %h at engine (%0d,%0d) column %0d, which holds %h", tag, data, engine_x(engine),
                       engine_y(engine), column, row_values[engine][column]));
      else
        outstanding--;
    endfunction

    function string group_heads(int group);
      string text;
      group_state_t state;
      int key;
      int position;
      text = "";
      state = group_states[group][0];
      for (int i = 0; i < group_streams[group].size(); i++) begin
        key = group_streams[group][i];
        position = int'(state[i]);
        if (position < expect_values[key].size())
          text = {text, $sformatf(" source %0d next %h (%0d left)", key / GROUPS, expect_values[key][position],
                                  expect_values[key].size() - position)};
      end
      return (text == "") ? string'(" nothing") : text;
    endfunction

    function void check_arrival(int channel, logic [15:0] data, logic [7:0] tag);
      int group;
      int key;
      int position;
      bit known;
      group_state_t state;
      group_state_t next_state;
      group_state_t next_states [$];

      arrivals++;
      last_arrival_cycle = core_cycle;
      if (first_arrival_cycle < 0) first_arrival_cycle = core_cycle;
      if (tag_kind(tag) != TAG_GB) begin
        fail($sformatf("channel %0d delivered tag %h, which is not a GB code (data %h)", channel, tag, data));
        return;
      end
      if (gb_channel(tag) != channel) begin
        fail($sformatf("word for channel %0d left through channel %0d (tag %h data %h)",
                       gb_channel(tag), channel, tag, data));
        return;
      end
      if (placing) begin
        place_arrival(channel, data, tag);
        return;
      end

      group = int'(tag);
      for (int s = 0; s < group_states[group].size(); s++) begin
        state = group_states[group][s];
        for (int i = 0; i < group_streams[group].size(); i++) begin
          key = group_streams[group][i];
          position = int'(state[i]);
          if (position < expect_values[key].size() && expect_values[key][position] == data) begin
            next_state = state;
            next_state[i] = 8'(position + 1);
            known = 1'b0;
            foreach (next_states[n]) if (next_states[n] == next_state) known = 1'b1;
            if (!known) next_states.push_back(next_state);
          end
        end
      end

      if (next_states.size() == 0) begin
        fail($sformatf("channel %0d tag %h: unexpected word %h; expected%s", channel, tag, data,
                       group_heads(group)));
        return;
      end
      if (next_states.size() > GROUP_STATES) begin
        fail($sformatf("channel %0d tag %h: result streams too alike to tell apart", channel, tag));
        return;
      end
      group_states[group] = next_states;
      outstanding--;
    endfunction

    function void report_missing();
      int missing;
      for (int group = 0; group < group_count; group++)
        if (group_streams[group].size() > 0 && group_heads(group) != " nothing")
          $display("  tag %h still expects%s", 8'(group), group_heads(group));
      missing = 0;
      for (int e = 0; e < engine_count; e++)
        if (row_taken[e] < row_values[e].size()) begin
          if (missing < 8)
            $display("  engine (%0d,%0d) holds %0d of %0d results", engine_x(e), engine_y(e), row_taken[e],
                     row_values[e].size());
          missing++;
        end
      if (missing > 8) $display("  and %0d more engines with results missing", missing - 8);
    endfunction

  endclass

  result_checker results = new;

  // GB MODEL
  typedef struct packed {
    logic [15:0] data;
    logic [7:0]  tag;
  } gb_word_t;

  gb_word_t gb_queue [CHANNELS][$];     // words the GB offers on gb_in
  int       gb_in_credits [CHANNELS];   // credits the GB holds for gb_in
  int       gb_out_held [CHANNELS];     // credits the array holds for gb_out
  int       gb_out_buffer [CHANNELS];   // words the GB has taken and not drained
  int       gb_initial_left [CHANNELS];
  int       gb_drain_percent [CHANNELS];
  int       gb_in_credit_level [CHANNELS];   // gb_in credits after the first reset, for waits
  int       gb_release_delay = 2;       // core_clk edges from core_rst_n release to the GB's
  int       gb_live_cycles = 0;
  int       gb_stale_words = 0;
  int       gb_stale_credits = 0;
  int       watch_channel = -1;         // arrivals on this channel are logged by tag
  longint   gb_sent_cycle [CHANNELS];   // cycle in which the last word went out on gb_in
  int       tag_arrivals [256];         // words that reached the GB, by tag
  longint   tag_arrival_cycle [256][4]; // cycles of the last four, by arrival number
  logic [7:0]  watch_tags [$];
  logic [3:0]  gb_release_shift = '0;
  logic [31:0] gb_random_state = 32'h7F4A_7C15;
  logic        gb_rst_n;

  initial
    for (int c = 0; c < channel_count; c++) begin
      gb_drain_percent[c] = 100;
      gb_in_credit_level[c] = -1;
    end

  // The GB is in the core reset domain. Its own release may fall one core_clk edge before or
  // after the strip's, which leaves reset on the second edge.
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) gb_release_shift <= '0;
    else gb_release_shift <= {gb_release_shift[2:0], 1'b1};

  assign gb_rst_n = gb_release_shift[gb_release_delay - 1];

  function automatic bit gb_drains(int channel);
    gb_random_state ^= gb_random_state << 13;
    gb_random_state ^= gb_random_state >> 17;
    gb_random_state ^= gb_random_state << 5;
    return gb_drain_percent[channel] >= 100 || int'(gb_random_state % 100) < gb_drain_percent[channel];
  endfunction

  function automatic void gb_flush();
    for (int c = 0; c < channel_count; c++) gb_queue[c].delete();
  endfunction

  function automatic void gb_offer(int channel, logic [15:0] data, logic [7:0] tag);
    gb_word_t word;
    word.data = data;
    word.tag = tag;
    gb_queue[channel].push_back(word);
  endfunction

  // An acknowledgement from the GB to one node of engine (x, y)
  function automatic void gb_ack(int channel, int x, int y, int node);
    gb_offer(channel, ack_data(x, y, node), ACK_TAG);
  endfunction

  always @(posedge core_clk) begin
    logic [7:0] valid_next;
    logic [7:0] credit_next;
    gb_word_t word;

    core_cycle++;
    valid_next = '0;
    credit_next = '0;

    if (!gb_rst_n) begin
      gb_live_cycles = 0;
      for (int c = 0; c < channel_count; c++) begin
        gb_in_credits[c] = 0;
        gb_out_held[c] = 0;
        gb_out_buffer[c] = 0;
        gb_initial_left[c] = GB_CREDITS;
      end
    end else begin
      gb_live_cycles++;
    end

    // Words and credits that reach the GB in its reset or its first 8 cycles after it come
    // from tiles that have not yet entered reset themselves. They are dropped and counted.
    if (!gb_rst_n || gb_live_cycles <= 8) begin
      for (int c = 0; c < channel_count; c++) begin
        if (core_rst_n && gb_out_valid[c]) gb_stale_words++;
        if (core_rst_n && gb_in_credit[c]) gb_stale_credits++;
      end
    end

    if (gb_rst_n) begin
      if ($isunknown({gb_in_credit, gb_out_valid}))
        fail("gb_in_credit or gb_out_valid unknown after reset");
      for (int c = 0; c < channel_count; c++) begin
        if (gb_in_credit[c] && gb_live_cycles > 8) gb_in_credits[c]++;
        if (gb_in_credits[c] > ARRAY_CREDITS)
          fail($sformatf("channel %0d returned %0d gb_in credits, more than the %0d an input grants", c,
                         gb_in_credits[c], ARRAY_CREDITS));

        // The GB's count is never below the array's, so a data word that finds it at 1 was sent
        // on the array's last credit.
        if (gb_out_valid[c] && gb_live_cycles > 8) begin
          if (gb_out_held[c] == 0) fail($sformatf("channel %0d sent a word to the GB without a credit", c));
          else if (gb_out_held[c] == 1) fail($sformatf("channel %0d sent a data word to the GB on its last credit", c));
          if (gb_out_held[c] > 0) gb_out_held[c]--;
          gb_out_buffer[c]++;
          results.check_arrival(c, gb_out_data[16*c +: 16], gb_out_tag[8*c +: 8]);
          if (c == watch_channel) watch_tags.push_back(gb_out_tag[8*c +: 8]);
          tag_arrival_cycle[gb_out_tag[8*c +: 8]][tag_arrivals[gb_out_tag[8*c +: 8]] % 4] = core_cycle;
          tag_arrivals[gb_out_tag[8*c +: 8]]++;
          flow_word_seen(gb_out_data[16*c +: 16]);
        end

        if (gb_queue[c].size() > 0 && gb_in_credits[c] >= 2) begin
          word = gb_queue[c].pop_front();
          valid_next[c] = 1'b1;
          gb_in_data[16*c +: 16] <= word.data;
          gb_in_tag[8*c +: 8] <= word.tag;
          gb_in_credits[c]--;
          gb_sent_cycle[c] = core_cycle;
        end

        if (gb_live_cycles > 16 && gb_initial_left[c] > 0) begin
          credit_next[c] = 1'b1;
          gb_initial_left[c]--;
          gb_out_held[c]++;
        end else if (gb_out_buffer[c] > 0 && gb_drains(c)) begin
          credit_next[c] = 1'b1;
          gb_out_buffer[c]--;
          gb_out_held[c]++;
        end
      end
    end
    gb_in_valid <= valid_next;
    gb_out_credit <= credit_next;
  end

  // Credits are conserved: once traffic has stopped, the GB holds all the gb_in credits an
  // input grants on every channel, also after core resets, and has its own handed back.
  task automatic check_quiet(string where);
    repeat (24) @(posedge core_clk);
    for (int c = 0; c < channel_count; c++) begin
      if (gb_queue[c].size() != 0)
        fail($sformatf("%s: channel %0d still holds %0d words for the array", where, c, gb_queue[c].size()));
      if (gb_in_credit_level[c] < 0) gb_in_credit_level[c] = gb_in_credits[c];
      if (gb_in_credits[c] != ARRAY_CREDITS)
        fail($sformatf("%s: channel %0d holds %0d gb_in credits of %0d", where, c, gb_in_credits[c], ARRAY_CREDITS));
      if (gb_out_buffer[c] != 0 || gb_out_held[c] != GB_CREDITS)
        fail($sformatf("%s: channel %0d gb_out credits %0d of %0d returned", where, c, gb_out_held[c],
                       GB_CREDITS));
    end
    if (outstanding != 0) begin
      results.report_missing();
      fail($sformatf("%s: %0d result words never arrived", where, outstanding));
    end
    results.clear();
  endtask

  task automatic wait_arrivals(int timeout_cycles, string where);
    int cycles;
    cycles = 0;
    while (outstanding > 0 && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (outstanding > 0) begin
      results.report_missing();
      fail($sformatf("%s: %0d result words missing after %0d cycles", where, outstanding, timeout_cycles));
    end
  endtask
