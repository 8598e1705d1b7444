`timescale 1ns/1ps

module pe_tile_tb;
  import pe_model_pkg::*;

  localparam int OPERAND_DEPTH = 16;
  localparam int LANES = 8;                 // lane k is side k / 2, lane k % 2
  localparam int RX_CREDITS = 7;            // a neighbour input's data and acknowledgement buffers together
  localparam int RESET_CREDIT_DELAY = 17;   // edges out of reset before a credit may be seen
  localparam int RESET_DROP_CYCLES = 8;     // cycles out of reset in which words and credits are dropped
  localparam int RESET_ENTRY_SLACK = 1;     // edges in reset before the outputs must be idle
  localparam int QUIET_REPORT_CYCLES = 24;  // from a GB word at the port to its partial count on sts_out

  // CLOCK, RESET AND WATCHDOG
  real period_ns;
  string test_name;
  logic core_clk;
  logic rst_n;
  logic rst_n_next;
  longint cycle;
  longint watchdog_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.17647;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DUT
  logic [31:0] mesh_in_data [4];
  logic [15:0] mesh_in_tag [4];
  logic [1:0] mesh_in_valid [4];
  wire [1:0] mesh_in_credit [4];
  wire [31:0] mesh_out_data [4];
  wire [15:0] mesh_out_tag [4];
  wire [1:0] mesh_out_valid [4];
  logic [1:0] mesh_out_credit [4];
  logic cfg_in_valid;
  logic [31:0] cfg_in_data;
  wire cfg_out_valid;
  wire [31:0] cfg_out_data;
  logic sts_in_valid;
  logic [7:0] sts_in_data;
  wire sts_out_valid;
  wire [7:0] sts_out_data;
  wire rst_n_out;
  wire [3:0] scan_out;

  pe_tile dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rst_n_out(rst_n_out),
    .n_in_data(mesh_in_data[PORT_N]),
    .n_in_tag(mesh_in_tag[PORT_N]),
    .n_in_valid(mesh_in_valid[PORT_N]),
    .n_in_credit(mesh_in_credit[PORT_N]),
    .n_out_data(mesh_out_data[PORT_N]),
    .n_out_tag(mesh_out_tag[PORT_N]),
    .n_out_valid(mesh_out_valid[PORT_N]),
    .n_out_credit(mesh_out_credit[PORT_N]),
    .e_in_data(mesh_in_data[PORT_E]),
    .e_in_tag(mesh_in_tag[PORT_E]),
    .e_in_valid(mesh_in_valid[PORT_E]),
    .e_in_credit(mesh_in_credit[PORT_E]),
    .e_out_data(mesh_out_data[PORT_E]),
    .e_out_tag(mesh_out_tag[PORT_E]),
    .e_out_valid(mesh_out_valid[PORT_E]),
    .e_out_credit(mesh_out_credit[PORT_E]),
    .s_in_data(mesh_in_data[PORT_S]),
    .s_in_tag(mesh_in_tag[PORT_S]),
    .s_in_valid(mesh_in_valid[PORT_S]),
    .s_in_credit(mesh_in_credit[PORT_S]),
    .s_out_data(mesh_out_data[PORT_S]),
    .s_out_tag(mesh_out_tag[PORT_S]),
    .s_out_valid(mesh_out_valid[PORT_S]),
    .s_out_credit(mesh_out_credit[PORT_S]),
    .w_in_data(mesh_in_data[PORT_W]),
    .w_in_tag(mesh_in_tag[PORT_W]),
    .w_in_valid(mesh_in_valid[PORT_W]),
    .w_in_credit(mesh_in_credit[PORT_W]),
    .w_out_data(mesh_out_data[PORT_W]),
    .w_out_tag(mesh_out_tag[PORT_W]),
    .w_out_valid(mesh_out_valid[PORT_W]),
    .w_out_credit(mesh_out_credit[PORT_W]),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .sts_in_valid(sts_in_valid),
    .sts_in_data(sts_in_data),
    .sts_out_valid(sts_out_valid),
    .sts_out_data(sts_out_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // MODEL
  pe_fabric_model fabric;
  pe_tile_model tile;
  int planned_ty;

  // BENCH STATE
  typedef struct {
    logic [7:0] tag;
    logic [15:0] data;
    int source;
  } expect_word_t;

  logic [7:0] send_tag [LANES][$];
  logic [15:0] send_data [LANES][$];
  logic [23:0] send_ack [LANES][$];        // acknowledgements, sent ahead of data words
  int acks_on_last_credit [LANES];          // sent while data words waited for a second credit
  int send_credit [LANES];
  bit send_credit_reg [LANES];
  int send_idle_percent [LANES];
  int sent_count [LANES];
  longint last_send_cycle [LANES];
  int credits_seen [LANES];
  longint first_credit_cycle [LANES];

  int rx_window [LANES];
  int rx_buffer [LANES];
  int rx_initial_left [LANES];
  int rx_stall_percent [LANES];
  bit rx_hold [LANES];
  int stale_word_lane;                      // a word and a credit pulse that arrive too early after reset
  int stale_credit_lane;
  int stale_at;
  int received_count [LANES];
  longint last_receive_cycle [LANES];
  expect_word_t expected [LANES][$];

  logic [31:0] cfg_queue[$];
  bit cfg_expect_valid;
  logic [31:0] cfg_expect_data;
  bit cfg_drive_forward;
  longint coord_cycle;

  logic [7:0] sts_queue[$];
  int sts_traffic_percent;
  bit sts_expect_valid;
  logic [7:0] sts_expect_data;
  int sts_seen[4];                          // own events: stored and channel counts, done and refused events
  int sts_inserted[4];
  int done_needs_stored;                    // stored words that must be counted before the next node-done event

  bit rst_now;                              // rst_n as the tile samples it at this edge
  bit rst_prev;                             // and at the edge before, which set the outputs read now
  bit live;                                 // both, and no reset requested: the bench takes part
  int out_of_reset;
  int reset_edges;
  int reset_edges_prev;
  bit checking;

  // Acknowledgements that reach the bench, by the producer tag they carry
  int acks_seen [logic [7:0]];

  // Targets of the acknowledgements that reach one lane, in arrival order
  int order_lane;
  logic [7:0] order_targets[$];

  // Result timing of the workload run
  longint result_cycles[$];

  // Words that matched the heads of two sources at once. The bench takes the older, which is
  // right unless the two sources' later words differ.
  int ambiguous_matches;

  // With +flip_expected=N the Nth expected word is corrupted, to see the bench fail
  int flip_expected;
  int collected;

  // REPORTING
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    $error("%s", message);
    $finish;
  endfunction

  function automatic string lane_name(int k);
    string sides[4];
    sides = '{"N", "E", "S", "W"};
    return $sformatf("%s%0d", sides[k / 2], k % 2);
  endfunction

  function automatic string word_text(logic [7:0] tag, logic [15:0] data);
    return $sformatf("tag %h data %h", tag, data);
  endfunction

  // EXPECTED WORDS
  task automatic collect_exits();
    exit_word_t word;
    expect_word_t item;
    int k;
    while (fabric.exits.size() > 0) begin
      word = fabric.exits.pop_front();
      k = 2 * word.port + edge_lane(tile.tx, tile.ty, word.x, word.y, word.port);
      item.tag = word.tag;
      item.data = word.data;
      item.source = word.source;
      if (collected++ == flip_expected) item.data[0] = ~item.data[0];
      expected[k].push_back(item);
    end
    if (fabric.errors.size() > 0) fail($sformatf("model: %s", fabric.errors[0]));
  endtask

  // An acknowledgement is its kind and its target. The tag's low five bits and the data's high
  // byte are ignored by every router, so the tile may forward them changed.
  function automatic bit same_word(logic [7:0] tag_a, logic [15:0] data_a, logic [7:0] tag_b, logic [15:0] data_b);
    if (tag_kind(tag_a) == TAG_ACK || tag_kind(tag_b) == TAG_ACK)
      return tag_kind(tag_a) == tag_kind(tag_b) && data_a[7:0] == data_b[7:0];
    return tag_a == tag_b && data_a == data_b;
  endfunction

  // Acknowledgements never wait behind data words, so those of a source form a stream of their
  // own, which may overtake the source's data words.
  function automatic int order_key(expect_word_t item);
    return 2 * item.source + int'(tag_kind(item.tag) == TAG_ACK);
  endfunction

  // Matches a word to the oldest expected word of some source on that lane
  function automatic bit take_expected(int k, logic [7:0] tag, logic [15:0] data);
    bit passed [int];
    int key;
    for (int i = 0; i < expected[k].size(); i++) begin
      key = order_key(expected[k][i]);
      if (passed.exists(key)) continue;
      if (same_word(expected[k][i].tag, expected[k][i].data, tag, data)) begin
        for (int j = i + 1; j < expected[k].size(); j++)
          if (!passed.exists(order_key(expected[k][j])) && order_key(expected[k][j]) != key &&
              same_word(expected[k][j].tag, expected[k][j].data, tag, data))
            ambiguous_matches++;
        expected[k].delete(i);
        return 1'b1;
      end
      passed[key] = 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string expected_heads(int k);
    string text;
    bit passed [int];
    text = "";
    for (int i = 0; i < expected[k].size(); i++) begin
      if (passed.exists(order_key(expected[k][i]))) continue;
      passed[order_key(expected[k][i])] = 1'b1;
      text = {text, " [", word_text(expected[k][i].tag, expected[k][i].data), "]"};
    end
    return (text == "") ? " none" : text;
  endfunction

  function automatic int expected_total();
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++) total += expected[k].size();
    return total;
  endfunction

  task automatic receive_word(int k, logic [7:0] tag, logic [15:0] data);
    received_count[k]++;
    last_receive_cycle[k] = cycle;
    if (!take_expected(k, tag, data))
      fail($sformatf("lane %s: unexpected %s, expected heads:%s%s", lane_name(k), word_text(tag, data),
                     expected_heads(k), (ambiguous_matches > 0) ?
                     $sformatf(" (%0d earlier words matched more than one source)", ambiguous_matches) : ""));
    if (tag_kind(tag) == TAG_ACK) begin
      if (acks_seen.exists(data[7:0])) acks_seen[data[7:0]]++;
      else acks_seen[data[7:0]] = 1;
      if (k == order_lane) order_targets.push_back(data[7:0]);
    end
    if (tag_kind(tag) == TAG_GB) result_cycles.push_back(cycle);
  endtask

  // STATUS EVENTS
  task automatic own_status(logic [7:0] event_word);
    logic [1:0] kind;
    int count;
    kind = event_word[7:6];
    count = int'(event_word[5:0]);
    case (kind)
      STS_STORED, STS_CHANNEL: begin
        if (count == 0) fail($sformatf("status event %h carries a zero count", event_word));
        sts_seen[kind] += count;
      end
      default: begin
        if (count != 0) fail($sformatf("status event %h has a nonzero payload", event_word));
        if (kind == STS_NODE_DONE && sts_seen[STS_STORED] < done_needs_stored)
          fail($sformatf("node-done event after %0d of %0d stored words", sts_seen[STS_STORED], done_needs_stored));
        sts_seen[kind]++;
      end
    endcase
  endtask

  // CHECKS AT EACH EDGE
  task automatic check_ports();
    if (checking && rst_n_out !== rst_prev)
      fail($sformatf("rst_n_out is %b, rst_n one cycle earlier was %b", rst_n_out, rst_prev));

    // Outputs read now were set at the previous edge. The tile may take one more edge to
    // pass rst_n to its logic, after which the outputs must be idle.
    if (checking && reset_edges_prev > RESET_ENTRY_SLACK) begin
      for (int side = 0; side < 4; side++) begin
        if (mesh_out_valid[side] !== 2'b00) fail($sformatf("out_valid on side %0d in reset", side));
        if (mesh_in_credit[side] !== 2'b00) fail($sformatf("credit on side %0d in reset", side));
      end
      if (cfg_out_valid !== 1'b0) fail("cfg_out_valid in reset");
      if (sts_out_valid !== 1'b0) fail("sts_out_valid in reset");
    end

    if (checking && rst_prev && rst_n_next) begin
      if (cfg_out_valid !== cfg_expect_valid || (cfg_expect_valid && cfg_out_data !== cfg_expect_data))
        fail($sformatf("cfg_out %b %h, expected %b %h", cfg_out_valid, cfg_out_data, cfg_expect_valid,
                       cfg_expect_data));
      if (sts_expect_valid) begin
        if (sts_out_valid !== 1'b1 || sts_out_data !== sts_expect_data)
          fail($sformatf("sts_out %b %h, expected the forwarded event %h", sts_out_valid, sts_out_data,
                         sts_expect_data));
        sts_inserted[sts_expect_data[7:6]]++;
      end else if (sts_out_valid === 1'b1) begin
        own_status(sts_out_data);
      end else if (sts_out_valid !== 1'b0) begin
        fail("sts_out_valid unknown");
      end
    end

    cfg_expect_valid = rst_now && cfg_in_valid && cfg_drive_forward;
    cfg_expect_data = cfg_in_data;
    sts_expect_valid = rst_now && sts_in_valid;
    sts_expect_data = sts_in_data;
    if (rst_now && cfg_in_valid && cfg_in_data[31:28] == CFG_COORD && !cfg_drive_forward) coord_cycle = cycle;
  endtask

  task automatic mesh_edge();
    int side;
    int lane;
    int x;
    int y;
    bit pulse;
    for (int k = 0; k < LANES; k++) begin
      side = k / 2;
      lane = k % 2;

      // receiver
      if (checking && live && mesh_out_valid[side][lane] !== 1'b0) begin
        if (mesh_out_valid[side][lane] !== 1'b1) fail($sformatf("out_valid unknown on lane %s", lane_name(k)));
        if (rx_window[k] == 0) fail($sformatf("lane %s sent a word without a credit", lane_name(k)));
        if (rx_window[k] == 1 && tag_kind(mesh_out_tag[side][8 * lane +: 8]) != TAG_ACK)
          fail($sformatf("lane %s sent %s on its last credit", lane_name(k),
                         word_text(mesh_out_tag[side][8 * lane +: 8], mesh_out_data[side][16 * lane +: 16])));
        rx_window[k]--;
        rx_buffer[k]++;
        receive_word(k, mesh_out_tag[side][8 * lane +: 8], mesh_out_data[side][16 * lane +: 16]);
      end
      pulse = 1'b0;
      if (out_of_reset >= 16 && rx_initial_left[k] > 0) begin
        pulse = 1'b1;
        rx_initial_left[k]--;
      end else if (rx_buffer[k] > 0 && !rx_hold[k] && $urandom_range(0, 99) >= rx_stall_percent[k]) begin
        pulse = 1'b1;
        rx_buffer[k]--;
      end
      if (pulse) rx_window[k]++;
      // A pulse inside the tile's first cycles out of reset, which it must ignore
      if (checking && rst_now && out_of_reset == stale_at && k == stale_credit_lane) pulse = 1'b1;
      mesh_out_credit[side][lane] <= pulse;

      // sender, whose credit input passes a port register as at a tile
      if (send_credit_reg[k]) send_credit[k]++;
      send_credit_reg[k] = 1'b0;
      if (checking && live && mesh_in_credit[side][lane] !== 1'b0) begin
        if (mesh_in_credit[side][lane] !== 1'b1) fail($sformatf("credit unknown on lane %s", lane_name(k)));
        if (credits_seen[k] == 0) begin
          first_credit_cycle[k] = cycle;
          if (out_of_reset < RESET_CREDIT_DELAY)
            fail($sformatf("lane %s returned a credit %0d edges after reset", lane_name(k), out_of_reset));
          if (coord_cycle < 0 || cycle < coord_cycle + 2)
            fail($sformatf("lane %s returned a credit before the tile held its coordinates", lane_name(k)));
        end
        credits_seen[k]++;
        send_credit_reg[k] = 1'b1;
      end
      // Data and broadcast words need two credits, so that one always stays free for an
      // acknowledgement, which goes first
      mesh_in_valid[side][lane] <= 1'b0;
      if (checking && rst_now && out_of_reset == stale_at && k == stale_word_lane) begin
        mesh_in_valid[side][lane] <= 1'b1;
        mesh_in_tag[side][8 * lane +: 8] <= engine_tag(2, 6, 0);
        mesh_in_data[side][16 * lane +: 16] <= 16'hDEAD;
      end else if (live && (send_ack[k].size() > 0 && send_credit[k] >= 1 ||
                            send_tag[k].size() > 0 && send_credit[k] >= 2) &&
                   $urandom_range(0, 99) >= send_idle_percent[k]) begin
        logic [7:0] tag;
        logic [15:0] data;
        if (send_ack[k].size() > 0) begin
          {tag, data} = send_ack[k].pop_front();
          if (send_credit[k] == 1 && send_tag[k].size() > 0) acks_on_last_credit[k]++;
        end else begin
          tag = send_tag[k].pop_front();
          data = send_data[k].pop_front();
        end
        send_credit[k]--;
        sent_count[k]++;
        last_send_cycle[k] = cycle;
        mesh_in_valid[side][lane] <= 1'b1;
        mesh_in_tag[side][8 * lane +: 8] <= tag;
        mesh_in_data[side][16 * lane +: 16] <= data;
        lane_engine(tile.tx, tile.ty, side, lane, x, y);
        fabric.edge_input(x, y, side, tag, data);
        collect_exits();
      end
    end
  endtask

  task automatic chain_edge();
    logic [31:0] word;
    cfg_in_valid <= 1'b0;
    sts_in_valid <= 1'b0;
    cfg_drive_forward = 1'b1;
    if (rst_n_next && cfg_queue.size() > 0) begin
      word = cfg_queue.pop_front();
      cfg_in_valid <= 1'b1;
      cfg_in_data <= word;
      cfg_drive_forward = tile.chain_word(word);
      fabric.run();
      collect_exits();
    end
    if (rst_n_next && $urandom_range(0, 99) < sts_traffic_percent) begin
      logic [7:0] event_word;
      event_word = {2'($urandom_range(0, 3)), 6'd0};
      if (event_word[7:6] == STS_STORED || event_word[7:6] == STS_CHANNEL) event_word[5:0] = 6'($urandom_range(1, 63));
      sts_queue.push_back(event_word);
    end
    if (rst_n_next && sts_queue.size() > 0) begin
      sts_in_valid <= 1'b1;
      sts_in_data <= sts_queue.pop_front();
    end
  endtask

  int seed;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle == 1 && seed != 0) void'($urandom(seed + 1));
    if (cycle > watchdog_cycle) fail("watchdog expired");
    rst_now = rst_n === 1'b1;
    live = rst_prev && rst_now && rst_n_next;
    if (rst_now) out_of_reset++;
    else out_of_reset = 0;
    reset_edges_prev = reset_edges;
    reset_edges = rst_now ? 0 : reset_edges + 1;
    check_ports();
    mesh_edge();
    chain_edge();
    rst_n <= rst_n_next;
    rst_prev = rst_now;
  end

  // TEST CONTROL
  task automatic clear_agents();
    for (int k = 0; k < LANES; k++) begin
      send_tag[k].delete();
      send_data[k].delete();
      send_ack[k].delete();
      acks_on_last_credit[k] = 0;
      send_credit[k] = 0;
      send_credit_reg[k] = 1'b0;
      credits_seen[k] = 0;
      first_credit_cycle[k] = -1;
      rx_window[k] = 0;
      rx_buffer[k] = 0;
      rx_initial_left[k] = RX_CREDITS;
      expected[k].delete();
    end
    cfg_queue.delete();
    sts_queue.delete();
    acks_seen.delete();
    coord_cycle = -1;
    for (int i = 0; i < 4; i++) begin
      sts_seen[i] = 0;
      sts_inserted[i] = 0;
    end
  endtask

  task automatic new_model(int tx, int ty);
    planned_ty = ty;
    fabric = new(OPERAND_DEPTH);
    tile = fabric.add_tile(tx, ty);
  endtask

  // Holds rst_n low for the given cycles. The bench's own senders and receivers are in the
  // same reset, so their credits start again from zero.
  task automatic reset_tile(int cycles, int tx, int ty);
    @(negedge core_clk);
    rst_n_next = 1'b0;
    clear_agents();
    new_model(tx, ty);
    repeat (cycles) @(negedge core_clk);
    clear_agents();
  endtask

  task automatic release_reset();
    @(negedge core_clk);
    rst_n_next = 1'b1;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic send_config(logic [31:0] words[$]);
    foreach (words[i]) cfg_queue.push_back(words[i]);
  endtask

  task automatic wait_config();
    while (cfg_queue.size() > 0) @(negedge core_clk);
  endtask

  task automatic send_word(int k, logic [7:0] tag, logic [15:0] data);
    if (tag_kind(tag) == TAG_ACK) begin
      send_ack[k].push_back({tag, data});
    end else begin
      send_tag[k].push_back(tag);
      send_data[k].push_back(data);
    end
  endtask

  function automatic bit senders_empty();
    for (int k = 0; k < LANES; k++) if (send_tag[k].size() > 0 || send_ack[k].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit status_matches();
    return sts_seen[STS_STORED] == tile.stored_words && sts_seen[STS_CHANNEL] == tile.channel_words &&
           sts_seen[STS_NODE_DONE] == tile.nodes_done && sts_seen[STS_REFUSED] == tile.refused;
  endfunction

  // Waits until every queued word has left, every expected word has arrived, the model
  // has finished and the status path has reported it all
  task automatic wait_quiet(int limit, string what);
    int waited;
    int settled;
    waited = 0;
    settled = 0;
    while (settled < 20) begin
      @(negedge core_clk);
      waited++;
      if (senders_empty() && cfg_queue.size() == 0 && expected_total() == 0 && fabric.all_done() &&
          status_matches())
        settled++;
      else
        settled = 0;
      if (waited > limit) begin
        for (int k = 0; k < LANES; k++)
          if (expected[k].size() > 0)
            $display("  lane %s still expects %0d words, heads:%s", lane_name(k), expected[k].size(),
                     expected_heads(k));
        for (int k = 0; k < LANES; k++)
          if (send_tag[k].size() > 0)
            $display("  lane %s still has %0d words to send, %0d credits seen", lane_name(k), send_tag[k].size(),
                     credits_seen[k]);
        if (!fabric.all_done()) $display("  the model has nodes that have not finished");
        $display("  status seen stored %0d channel %0d done %0d refused %0d, model %0d %0d %0d %0d",
                 sts_seen[STS_STORED], sts_seen[STS_CHANNEL], sts_seen[STS_NODE_DONE], sts_seen[STS_REFUSED],
                 tile.stored_words, tile.channel_words, tile.nodes_done, tile.refused);
        fail($sformatf("%s: not finished after %0d cycles", what, limit));
      end
    end
  endtask

  task automatic set_receivers(int stall_percent);
    for (int k = 0; k < LANES; k++) rx_stall_percent[k] = stall_percent;
  endtask

  task automatic set_senders(int idle_percent);
    for (int k = 0; k < LANES; k++) send_idle_percent[k] = idle_percent;
  endtask

  `include "pe_tile_tb_program.svh"
  `include "pe_tile_tb_tests.svh"

  initial begin
    rst_n = 1'b0;
    rst_n_next = 1'b0;
    cycle = 0;
    watchdog_cycle = 200000;
    sts_traffic_percent = 0;
    stale_word_lane = -1;
    stale_credit_lane = -1;
    stale_at = -1;
    done_needs_stored = -1;
    order_lane = -1;
    checking = 1'b0;
    rst_now = 1'b0;
    rst_prev = 1'b0;
    out_of_reset = 0;
    reset_edges = 0;
    reset_edges_prev = 0;
    cfg_in_valid = 1'b0;
    cfg_in_data = 32'd0;
    sts_in_valid = 1'b0;
    sts_in_data = 8'd0;
    for (int side = 0; side < 4; side++) begin
      mesh_in_valid[side] = 2'b00;
      mesh_in_data[side] = 32'd0;
      mesh_in_tag[side] = 16'd0;
      mesh_out_credit[side] = 2'b00;
    end
    for (int k = 0; k < LANES; k++) begin
      rx_stall_percent[k] = 0;
      rx_hold[k] = 1'b0;
      send_idle_percent[k] = 0;
      sent_count[k] = 0;
      received_count[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else seed = 0;
    if (!$value$plusargs("flip_expected=%d", flip_expected)) flip_expected = -1;
    collected = 0;
    ambiguous_matches = 0;
    new_model(1, 2);
    clear_agents();

    // Outputs are judged only once reset has acted on them
    repeat (3) @(negedge core_clk);
    checking = 1'b1;

    case (test_name)
      "workload": test_workload();
      "arith": test_arith();
      "batch": test_batch();
      "schedule": test_schedule();
      "mesh": test_mesh();
      "config": test_config();
      "reset": test_reset();
      "notch_h": test_notch_h();
      "ack_lane": test_ack_lane();
      "routed_rate": test_routed_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
