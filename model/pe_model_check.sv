`timescale 1ns/1ps

module pe_model_check;
  import pe_model_pkg::*;

  import "DPI-C" function int unsigned ref_fp32_add(int unsigned a, int unsigned b);
  import "DPI-C" function int unsigned ref_bf16_mul(shortint unsigned a, shortint unsigned b);
  import "DPI-C" function shortint unsigned ref_bf16_rne(int unsigned f);
  import "DPI-C" function int unsigned ref_mac8_step(int unsigned acc, shortint unsigned a,
                                                      shortint unsigned b);
  import "DPI-C" function shortint unsigned ref_mac8_drain(int unsigned acc, int shift);
  import "DPI-C" function shortint unsigned ref_alu(int op, shortint unsigned a, shortint unsigned b);

  int errors;
  int checks;

  task automatic expect_value(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) $display("MISMATCH %s: model %h, expected %h", what, seen, expected);
    end
  endtask

  // RANDOM OPERANDS
  // Exponents are drawn near the ends of the range and near each other on purpose, so that
  // ties, cancellation, overflow and flushing all turn up.
  function automatic logic [31:0] random_fp32(int base_exponent);
    logic [31:0] f;
    int exponent;
    f = $urandom;
    case ($urandom_range(0, 9))
      0: exponent = $urandom_range(0, 3);
      1: exponent = $urandom_range(251, 255);
      2: exponent = base_exponent;
      3, 4: exponent = base_exponent + $urandom_range(0, 30) - 15;
      5: exponent = base_exponent + $urandom_range(0, 60) - 30;
      default: exponent = $urandom_range(0, 255);
    endcase
    if (exponent < 0) exponent = 0;
    if (exponent > 255) exponent = 255;
    f[30:23] = 8'(exponent);
    case ($urandom_range(0, 7))
      0: f[15:0] = 16'h8000;
      1: f[15:0] = 16'h0000;
      2: f[22:0] = 23'h7FFFFF;
      3: f[22:0] = 23'h000000;
      default: ;
    endcase
    return f;
  endfunction

  function automatic logic [15:0] random_bf16(int base_exponent);
    logic [31:0] f;
    f = random_fp32(base_exponent);
    return f[31:16];
  endfunction

  // HAND-COMPUTED CASES
  task automatic hand_cases();
    logic [15:0] a[$];
    logic [15:0] b[$];

    expect_value("add 1+1", fp32_add(32'h3F80_0000, 32'h3F80_0000), 32'h4000_0000);
    expect_value("add tie to even", fp32_add(32'h3F80_0000, 32'h3380_0000), 32'h3F80_0000);
    expect_value("add tie up", fp32_add(32'h3F80_0001, 32'h3380_0000), 32'h3F80_0002);
    expect_value("add above tie", fp32_add(32'h3F80_0000, 32'h33C0_0000), 32'h3F80_0001);
    expect_value("add x-x", fp32_add(32'h3F80_0000, 32'hBF80_0000), 32'h0000_0000);
    expect_value("add -0-0", fp32_add(32'h8000_0000, 32'h8000_0000), 32'h8000_0000);
    expect_value("add +0-0", fp32_add(32'h0000_0000, 32'h8000_0000), 32'h0000_0000);
    expect_value("add to subnormal", fp32_add(32'h00C0_0000, 32'h8080_0000), 32'h0000_0000);
    expect_value("add to -subnormal", fp32_add(32'h80C0_0000, 32'h0080_0000), 32'h8000_0000);
    expect_value("add subnormal in", fp32_add(32'h0000_0001, 32'h3F80_0000), 32'h3F80_0000);
    expect_value("add -subnormal +0", fp32_add(32'h8040_0000, 32'h0000_0000), 32'h0000_0000);
    expect_value("add -subnormal -0", fp32_add(32'h8040_0000, 32'h8000_0000), 32'h8000_0000);
    expect_value("add inf-inf", fp32_add(32'h7F80_0000, 32'hFF80_0000), FP32_NAN);
    expect_value("add inf+1", fp32_add(32'h7F80_0000, 32'h3F80_0000), 32'h7F80_0000);
    expect_value("add -inf-inf", fp32_add(32'hFF80_0000, 32'hFF80_0000), 32'hFF80_0000);
    expect_value("add nan", fp32_add(32'h7F80_0001, 32'h3F80_0000), FP32_NAN);
    expect_value("add -nan", fp32_add(32'hFFC0_0000, 32'h3F80_0000), FP32_NAN);
    expect_value("add overflow", fp32_add(32'h7F7F_FFFF, 32'h7F7F_FFFF), 32'h7F80_0000);
    expect_value("add overflow tie", fp32_add(32'h7F7F_FFFF, 32'h7300_0000), 32'h7F80_0000);
    expect_value("add below tie at max", fp32_add(32'h7F7F_FFFF, 32'h7280_0000), 32'h7F7F_FFFF);
    expect_value("add cancel", fp32_add(32'h3F80_0000, 32'hBF7F_FFFF), 32'h3380_0000);
    expect_value("add far apart", fp32_add(32'h3F80_0000, 32'h0C00_0000), 32'h3F80_0000);

    expect_value("mul 1.5*2", bf16_mul(16'h3FC0, 16'h4000), 32'h4040_0000);
    expect_value("mul inf*0", bf16_mul(16'h7F80, 16'h0000), FP32_NAN);
    expect_value("mul inf*-2", bf16_mul(16'h7F80, 16'hC000), 32'hFF80_0000);
    expect_value("mul overflow", bf16_mul(16'h7F00, 16'h4000), 32'h7F80_0000);
    expect_value("mul underflow", bf16_mul(16'h0080, 16'h3F00), 32'h0000_0000);
    expect_value("mul -underflow", bf16_mul(16'h8080, 16'h3F00), 32'h8000_0000);
    expect_value("mul subnormal", bf16_mul(16'h0040, 16'h4000), 32'h0000_0000);
    expect_value("mul subnormal neg", bf16_mul(16'h0040, 16'hC000), 32'h8000_0000);
    expect_value("mul exact", bf16_mul(16'h3FFF, 16'h3FFF), 32'h407E_0100);
    expect_value("mul nan", bf16_mul(16'h7FC1, 16'h3F80), FP32_NAN);
    expect_value("mul -0*5", bf16_mul(16'h8000, 16'h40A0), 32'h8000_0000);
    expect_value("mul subnormal*inf", bf16_mul(16'h0001, 16'h7F80), FP32_NAN);

    expect_value("rne tie even", 32'(bf16_rne(32'h3F80_8000)), 32'h3F80);
    expect_value("rne tie odd", 32'(bf16_rne(32'h3F81_8000)), 32'h3F82);
    expect_value("rne above tie", 32'(bf16_rne(32'h3F80_8001)), 32'h3F81);
    expect_value("rne carry to inf", 32'(bf16_rne(32'h7F7F_8000)), 32'h7F80);
    expect_value("rne max", 32'(bf16_rne(32'h7F7F_FFFF)), 32'h7F80);
    expect_value("rne nan", 32'(bf16_rne(32'h7FC0_0001)), 32'h7FC0);
    expect_value("rne -nan", 32'(bf16_rne(32'hFF80_0001)), 32'h7FC0);
    expect_value("rne -inf", 32'(bf16_rne(32'hFF80_0000)), 32'hFF80);
    expect_value("rne subnormal", 32'(bf16_rne(32'h0040_0000)), 32'h0000);
    expect_value("rne -subnormal", 32'(bf16_rne(32'h8040_0000)), 32'h8000);
    expect_value("rne below tie", 32'(bf16_rne(32'hBF80_7FFF)), 32'hBF80);

    expect_value("mac8 max", mac8_step(32'd0, 16'h007F, 16'h007F), 32'h0000_3F01);
    expect_value("mac8 min", mac8_step(32'd0, 16'h0080, 16'h0080), 32'h0000_4000);
    expect_value("mac8 low byte", mac8_step(32'd0, 16'hFF80, 16'h1201), 32'hFFFF_FF80);
    expect_value("mac8 wrap", mac8_step(32'h7FFF_C000, 16'h0080, 16'h0080), 32'h8000_0000);
    expect_value("drain sat", 32'(mac8_drain(32'h0001_2345, 5'd0)), 32'h7FFF);
    expect_value("drain shift 4", 32'(mac8_drain(32'h0001_2345, 5'd4)), 32'h1234);
    expect_value("drain shift 1", 32'(mac8_drain(32'h0001_2345, 5'd1)), 32'h7FFF);
    expect_value("drain -sat", 32'(mac8_drain(32'hFFFF_0000, 5'd0)), 32'h8000);
    expect_value("drain -min", 32'(mac8_drain(32'hFFFF_0000, 5'd1)), 32'h8000);
    expect_value("drain -shift 2", 32'(mac8_drain(32'hFFFF_0000, 5'd2)), 32'hC000);
    expect_value("drain shift 31", 32'(mac8_drain(32'h8000_0000, 5'd31)), 32'hFFFF);
    expect_value("drain shift 31 pos", 32'(mac8_drain(32'h7FFF_FFFF, 5'd31)), 32'h0000);
    expect_value("drain -1", 32'(mac8_drain(32'hFFFF_FFFF, 5'd5)), 32'hFFFF);

    expect_value("add wrap", 32'(alu_result(OP_ADD, 16'h7FFF, 16'h0001)), 32'h8000);
    expect_value("sub wrap", 32'(alu_result(OP_SUB, 16'h0000, 16'h0001)), 32'hFFFF);
    expect_value("shl low bits", 32'(alu_result(OP_SHL, 16'h0001, 16'h0013)), 32'h0008);
    expect_value("shl out", 32'(alu_result(OP_SHL, 16'h8001, 16'h0001)), 32'h0002);
    expect_value("shr sign", 32'(alu_result(OP_SHR, 16'h8000, 16'h000F)), 32'hFFFF);
    expect_value("shr pos", 32'(alu_result(OP_SHR, 16'h4000, 16'h000E)), 32'h0001);
    expect_value("lt neg", 32'(alu_result(OP_LT, 16'h8000, 16'h0001)), 32'h0001);
    expect_value("lt pos", 32'(alu_result(OP_LT, 16'h0001, 16'h8000)), 32'h0000);
    expect_value("lt equal", 32'(alu_result(OP_LT, 16'h1234, 16'h1234)), 32'h0000);
    expect_value("max signed", 32'(alu_result(OP_MAX, 16'h8000, 16'h7FFF)), 32'h7FFF);
    expect_value("max neg", 32'(alu_result(OP_MAX, 16'hFFFF, 16'hFFFE)), 32'hFFFF);

    // The sum 1 + 2^-8 is a BF16 tie, so the drain's FP32 rounding decides the result
    a = '{16'h3F80, 16'h3B80, 16'h2B80};
    b = '{16'h3F80, 16'h3F80, 16'h3F80};
    expect_value("dot rounding order", 32'(macbf_dot(a, b)), 32'h3F80);
    expect_value("drain order", fp32_drain(32'h3F80_0000, 32'h3380_0000, 32'h3380_0000), 32'h3F80_0000);
    a = '{16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80};
    b = '{16'h4000, 16'h4040, 16'h4080, 16'h40A0};
    expect_value("dot 4", 32'(macbf_dot(a, b)), 32'h4160);
    a = '{16'h0005, 16'h00FF, 16'h0080};
    b = '{16'h0003, 16'h0002, 16'h00FF};
    expect_value("mac8 dot", 32'(mac8_dot(a, b, 5'd0)), 32'h008D);
  endtask

  // RANDOM CASES AGAINST C
  task automatic random_cases(int count);
    logic [31:0] x;
    logic [31:0] y;
    logic [15:0] h;
    logic [15:0] k;
    logic [15:0] a[$];
    logic [15:0] b[$];
    logic [31:0] partial[3];
    logic [31:0] acc;
    int base;
    int length;
    int op;
    int shift;

    for (int n = 0; n < count; n++) begin
      base = $urandom_range(0, 255);
      x = random_fp32(base);
      y = random_fp32(base);
      expect_value($sformatf("add %h %h", x, y), fp32_add(x, y), ref_fp32_add(x, y));
      h = random_bf16(base);
      k = random_bf16(254 - base);
      expect_value($sformatf("mul %h %h", h, k), bf16_mul(h, k), ref_bf16_mul(h, k));
      expect_value($sformatf("rne %h", x), 32'(bf16_rne(x)), 32'(ref_bf16_rne(x)));
      acc = $urandom;
      h = 16'($urandom);
      k = 16'($urandom);
      shift = $urandom_range(0, 31);
      expect_value("mac8 step", mac8_step(acc, h, k), ref_mac8_step(acc, h, k));
      expect_value($sformatf("mac8 drain %h %0d", acc, shift), 32'(mac8_drain(acc, 5'(shift))),
                   32'(ref_mac8_drain(acc, shift)));
      op = $urandom_range(1, 6);
      expect_value($sformatf("alu %0d %h %h", op, h, k), 32'(alu_result(4'(op), h, k)),
                   32'(ref_alu(op, h, k)));
    end

    for (int n = 0; n < count / 20; n++) begin
      length = $urandom_range(1, 32);
      base = $urandom_range(100, 154);
      a.delete();
      b.delete();
      for (int i = 0; i < length; i++) begin
        a.push_back(random_bf16(base));
        b.push_back(random_bf16(254 - base));
      end
      partial = '{32'd0, 32'd0, 32'd0};
      for (int i = 0; i < length; i++) partial[i % 3] = ref_fp32_add(partial[i % 3], ref_bf16_mul(a[i], b[i]));
      expect_value("macbf dot", 32'(macbf_dot(a, b)),
                   32'(ref_bf16_rne(ref_fp32_add(ref_fp32_add(partial[0], partial[1]), partial[2]))));
      acc = 0;
      for (int i = 0; i < length; i++) acc = ref_mac8_step(acc, a[i], b[i]);
      shift = $urandom_range(0, 12);
      expect_value("mac8 dot", 32'(mac8_dot(a, b, 5'(shift))), 32'(ref_mac8_drain(acc, shift)));
    end
  endtask

  // PROGRAM CASES
  function automatic void configure(pe_tile_model tile, logic [31:0] words[$]);
    foreach (words[i]) void'(tile.chain_word(words[i]));
  endfunction

  // Batched matrix multiply at tile (1,2): two nodes an engine take dot products in turn
  // from one broadcast stream. The tree brings every word up both columns from the south.
  task automatic workload_case(int instances);
    pe_fabric_model fabric;
    pe_tile_model tile;
    logic [31:0] words[$];
    logic [15:0] weights[4][16];
    logic [15:0] stream[$];
    logic [15:0] a[$];
    logic [15:0] b[$];
    int results[4];
    int forwarded;

    fabric = new(16);
    tile = fabric.add_tile(1, 2);
    words.push_back(coord_word(1, 2));
    words.push_back(chain_header(CFG_MODE, 2, 1'b0, 0, 0, 0, 8'd0));
    for (int e = 0; e < 4; e++) begin
      words.push_back(chain_header(CFG_ENGCFG, 2, 1'b0, e, 0, 0, 8'h20));
      words.push_back(chain_header(CFG_ISTORE, 2, 1'b0, e, 0, 2, 8'd0));
      for (int n = 0; n < 2; n++)
        words.push_back(instr(OP_MACBF, 1'b1, 15, 1'b1, 0, 1'b1, 1'b0, 0, 1'b1, gb_tag(e / 2, 2 * (e % 2) + n)));
      words.push_back(chain_header(CFG_KERNEL, 2, 1'b0, e, 0, 4, 8'd0));
      words.push_back(kernel_entry(instances, 0, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      words.push_back(kernel_entry(instances, 1, 0, 1'b0, 0, 1'b0, 0, 4'd0, 0));
      words.push_back(32'd0);
      words.push_back(32'd0);
      words.push_back(chain_header(CFG_OPSTORE, 2, 1'b0, e, 0, 16, 8'd0));
      for (int i = 0; i < 16; i++) begin
        weights[e][i] = random_bf16(127);
        words.push_back({16'd0, weights[e][i]});
      end
    end
    words.push_back(chain_header(CFG_START, 0, 1'b1, 0, 0, 0, 8'd0));
    configure(tile, words);
    fabric.run();

    for (int i = 0; i < 2 * 16 * instances; i++) begin
      stream.push_back(random_bf16(127));
      fabric.edge_input(2, 4, PORT_S, broadcast_tag(2'(i)), stream[i]);
      fabric.edge_input(3, 4, PORT_S, broadcast_tag(2'(i)), stream[i]);
    end

    results = '{0, 0, 0, 0};
    forwarded = 0;
    foreach (fabric.exits[i]) begin
      exit_word_t word;
      int e;
      int k;
      int n;
      word = fabric.exits[i];
      if (tag_kind(word.tag) == TAG_BROADCAST) begin
        expect_value("broadcast tag", 32'(word.tag), 32'(broadcast_tag(2'(forwarded / 2))));
        expect_value("broadcast exit", word.port, PORT_N);
        expect_value("broadcast data", 32'(word.data), 32'(stream[forwarded / 2]));
        forwarded++;
        continue;
      end
      expect_value("result port", word.port, PORT_E);
      e = 2 * (word.y - 4) + int'(word.tag[1]);
      n = int'(word.tag[0]);
      k = results[e]++;
      a.delete();
      b.delete();
      for (int j = 0; j < 16; j++) begin
        a.push_back(weights[e][j]);
        b.push_back(stream[32 * (k / 2) + 16 * n + j]);
      end
      expect_value("result order", n, k % 2);
      expect_value($sformatf("dot EE%0d %0d", e, k), 32'(word.data), 32'(macbf_dot(a, b)));
      expect_value("result source", word.source, engine_source(2 + e % 2, 4 + e / 2, PATH_DRAIN, n));
    end
    foreach (results[e]) expect_value("results", results[e], 2 * instances);
    expect_value("forwarded", forwarded, 2 * 32 * instances);
    expect_value("dropped", fabric.dropped, 0);
    expect_value("stored", tile.stored_words, 8 * instances);
    expect_value("channel", tile.channel_words, 8 * instances);
    expect_value("done", tile.nodes_done, 8);
    expect_value("model errors", fabric.errors.size(), 0);
  endtask

  // TAG DECODE
  // Every tag against the decode table of the interface note, written out independently.
  task automatic decode_case();
    logic [7:0] tag;
    int x;
    int y;
    int kind;
    int channel;
    int tags[8];

    tags = '{0, 0, 0, 0, 0, 0, 0, 0};
    for (int t = 0; t < 256; t++) begin
      tag = 8'(t);
      x = t / 32;
      y = (t / 4) % 8;
      channel = -1;
      if (x <= 3 || y <= 3) begin
        kind = TAG_ENGINE;
      end else if (x == 4) begin
        kind = TAG_GB;
        channel = y - 4;
      end else if (x <= 6) begin
        kind = TAG_GB;
        channel = y;
      end else if (y <= 6) begin
        kind = TAG_ACK;
      end else begin
        kind = TAG_BROADCAST;
      end
      expect_value($sformatf("kind %h", tag), tag_kind(tag), kind);
      if (channel >= 0) begin
        expect_value($sformatf("channel %h", tag), gb_channel(tag), channel);
        tags[channel]++;
        for (int m = 0; m < 4; m++)
          expect_value($sformatf("member %0d %h", m, tag), 32'(member_tag(tag, m)),
                       32'({tag[7:2], 2'(t % 4 + m)}));
      end
      if (kind == TAG_ACK || kind == TAG_BROADCAST)
        for (int m = 0; m < 4; m++)
          expect_value($sformatf("member %0d %h", m, tag), 32'(member_tag(tag, m)), 32'(tag));
    end
    for (int c = 0; c < 8; c++) begin
      expect_value($sformatf("tags of channel %0d", c), tags[c], (c < 4) ? 4 : 8);
      for (int sub = 0; sub < tags[c]; sub++) begin
        expect_value($sformatf("gb_tag %0d %0d", c, sub), gb_channel(gb_tag(c, sub)), c);
        for (int other = 0; other < sub; other++)
          if (gb_tag(c, sub) == gb_tag(c, other)) expect_value("gb_tag distinct", sub, other);
      end
    end
    expect_value("ack tag", tag_kind(ACK_TAG), TAG_ACK);
    expect_value("broadcast tag", tag_kind(broadcast_tag(2'd3)), TAG_BROADCAST);
  endtask

  // Twelve tiles, with every engine present.
  function automatic pe_fabric_model whole_array(logic [63:0] stream_enable);
    pe_fabric_model fabric;
    pe_tile_model tile;
    logic [31:0] words[$];
    fabric = new(16);
    for (int tx = 0; tx < 4; tx++) begin
      for (int ty = 0; ty < 4; ty++) begin
        if (tx > 1 && ty > 1) continue;
        tile = fabric.add_tile(tx, ty);
        words.delete();
        words.push_back(coord_word(tx, ty));
        for (int e = 0; e < 4; e++)
          words.push_back(chain_header(CFG_ENGCFG, ty, 1'b0, e, 0, 0,
                                       {2'd0, stream_enable[8 * (2 * tx + e % 2) + 2 * ty + e / 2], 5'd0}));
        configure(tile, words);
      end
    end
    return fabric;
  endfunction

  function automatic int stream_words(pe_fabric_model fabric, int x, int y);
    int t;
    t = fabric.find_tile(x, y);
    return fabric.tiles[t].engine[engine_index(fabric.tiles[t].tx, fabric.tiles[t].ty, x, y)].stream.size();
  endfunction

  // GB ROUTING
  // A word injected at every engine for every channel tag leaves the array at that channel's
  // exit engine and edge, and nowhere else.
  task automatic channel_route_case();
    pe_fabric_model fabric;
    int exit_x;
    int exit_y;
    int exit_port;
    int words;

    fabric = whole_array('0);
    words = 0;
    for (int x = 0; x < 8; x++) begin
      for (int y = 0; y < 8; y++) begin
        if (!engine_exists(x, y)) continue;
        for (int c = 0; c < 8; c++) begin
          for (int sub = 0; sub < ((c < 4) ? 4 : 8); sub++) begin
            fabric.route(x, y, -1, gb_tag(c, sub), 16'(words), 0);
            words++;
          end
        end
      end
    end
    expect_value("channel exits", fabric.exits.size(), words);
    foreach (fabric.exits[i]) begin
      exit_word_t word;
      int t;
      word = fabric.exits[i];
      gb_exit(gb_channel(word.tag), exit_x, exit_y, exit_port);
      expect_value($sformatf("exit of %h", word.tag), 100 * word.x + 10 * word.y + word.port,
                   100 * exit_x + 10 * exit_y + exit_port);
      t = fabric.find_tile(word.x, word.y);
      expect_value($sformatf("lane of %h", word.tag),
                   lane_channel(fabric.tiles[t].tx, fabric.tiles[t].ty, word.port,
                                edge_lane(fabric.tiles[t].tx, fabric.tiles[t].ty, word.x, word.y, word.port)),
                   gb_channel(word.tag));
    end
    expect_value("model errors", fabric.errors.size(), 0);
  endtask

  // BROADCAST TREE
  // Channel 7 reaches every engine exactly once and nothing leaves the array. Engines with
  // the stream enable clear pass words on without taking them. Words on other channels, on
  // ports off the tree, or injected locally behave as the interface note says.
  task automatic tree_case();
    pe_fabric_model fabric;
    logic [63:0] enable;
    logic [15:0] data;
    int expected;

    for (int pass = 0; pass < 2; pass++) begin
      enable = (pass == 0) ? '1 : {$urandom, $urandom};
      fabric = whole_array(enable);
      for (int i = 0; i < 5; i++) fabric.edge_input(7, 3, PORT_N, broadcast_tag(2'(i)), 16'(100 + i));
      expect_value("tree exits", fabric.exits.size(), 0);
      expect_value("tree dropped", fabric.dropped, 0);
      for (int x = 0; x < 8; x++) begin
        for (int y = 0; y < 8; y++) begin
          int t;
          if (!engine_exists(x, y)) continue;
          expected = enable[8 * x + y] ? 5 : 0;
          expect_value($sformatf("stream of (%0d,%0d)", x, y), stream_words(fabric, x, y), expected);
          t = fabric.find_tile(x, y);
          for (int i = 0; i < expected; i++) begin
            data = fabric.tiles[t].engine[engine_index(fabric.tiles[t].tx, fabric.tiles[t].ty, x, y)].stream[i];
            expect_value($sformatf("stream order at (%0d,%0d)", x, y), 32'(data), 32'(100 + i));
          end
        end
      end

      // Other channels and ports off the tree: both notch edges, and a port of every kind
      for (int c = 0; c < 4; c++) fabric.edge_input(3, 4 + c, PORT_E, broadcast_tag(), 16'd1);
      for (int c = 4; c < 7; c++) fabric.edge_input(c, 3, PORT_N, broadcast_tag(), 16'd2);
      fabric.edge_input(2, 3, PORT_N, broadcast_tag(), 16'd3);
      fabric.edge_input(2, 2, PORT_W, broadcast_tag(), 16'd4);
      fabric.edge_input(2, 2, PORT_E, broadcast_tag(), 16'd5);
      fabric.edge_input(2, 2, PORT_S, broadcast_tag(), 16'd6);
      fabric.edge_input(2, 5, PORT_N, broadcast_tag(), 16'd7);
      fabric.edge_input(2, 5, PORT_E, broadcast_tag(), 16'd8);
      fabric.edge_input(7, 3, PORT_E, broadcast_tag(), 16'd9);
      expect_value("off-tree dropped", fabric.dropped, 14);
      expect_value("off-tree exits", fabric.exits.size(), 0);

      // Local inject: own stream buffer only, and nothing with the enable clear
      fabric.route(1, 6, -1, broadcast_tag(), 16'd10, 0);
      fabric.route(6, 1, -1, broadcast_tag(), 16'd11, 0);
      for (int x = 0; x < 8; x++) begin
        for (int y = 0; y < 8; y++) begin
          if (!engine_exists(x, y)) continue;
          expected = enable[8 * x + y] ? 5 : 0;
          if ((x == 1 && y == 6) || (x == 6 && y == 1)) expected += int'(enable[8 * x + y]);
          expect_value($sformatf("after local at (%0d,%0d)", x, y), stream_words(fabric, x, y), expected);
        end
      end
      expect_value("local exits", fabric.exits.size(), 0);
      expect_value("model errors", fabric.errors.size(), 0);
    end
  endtask

  // Four-batch mode: a shared context fans out from the leader, private contexts do not,
  // and members offset their destinations and acknowledgements.
  task automatic batch_case();
    pe_fabric_model fabric;
    pe_tile_model tile;
    logic [31:0] words[$];
    logic [15:0] shared_words[$];
    logic [15:0] private_words[4][$];
    logic [15:0] expected;
    int x;
    int y;
    int seen;
    int acks;

    fabric = new(16);
    tile = fabric.add_tile(1, 2);
    words.push_back(coord_word(1, 2));
    words.push_back(chain_header(CFG_MODE, 2, 1'b0, 0, 0, 0, 8'd2));
    words.push_back(chain_header(CFG_ISTORE, 2, 1'b0, 0, 0, 1, 8'd0));
    words.push_back(instr(OP_MAC8, 1'b1, 3, 1'b1, 0, 1'b0, 1'b0, 4, 1'b1, engine_tag(0, 4, 1)));
    words.push_back(chain_header(CFG_KERNEL, 2, 1'b0, 0, 0, 4, 8'd0));
    words.push_back(kernel_entry(3, 0, 0, 1'b0, 0, 1'b0, 8, 4'b0011, 0));
    words.push_back(32'd0);
    words.push_back(32'd0);
    words.push_back(32'd0);
    for (int e = 0; e < 4; e++) begin
      words.push_back(chain_header(CFG_CONTEXT, 2, 1'b0, e, 0, 2, 8'd0));
      words.push_back(context_word(0, 4, 1'b1, engine_tag(1, 4, 0), e == 0));
      words.push_back(context_word(4, 4, 1'b0, engine_tag(0, 0, 1), 1'b1));
    end
    words.push_back(chain_header(CFG_START, 2, 1'b0, 0, 0, 0, 8'd0));
    configure(tile, words);
    fabric.run();

    for (int round = 0; round < 3; round++) begin
      shared_words.delete();
      for (int i = 0; i < 4; i++) begin
        shared_words.push_back(16'($urandom));
        fabric.edge_input(2, 4, PORT_W, engine_tag(2, 4, 0), shared_words[i]);
      end
      for (int e = 0; e < 4; e++) begin
        private_words[e].delete();
        for (int i = 0; i < 4; i++) begin
          private_words[e].push_back(16'($urandom));
          fabric.edge_input(2 + e % 2, 4 + e / 2, PORT_S, engine_tag(2 + e % 2, 4 + e / 2, 1), private_words[e][i]);
        end
      end
      seen = 0;
      acks = 0;
      while (fabric.exits.size() > 0) begin
        exit_word_t word;
        int e;
        word = fabric.exits.pop_front();
        if (word.tag == ACK_TAG) begin
          acks++;
          continue;
        end
        e = int'(word.tag[7:5]) + 2 * (int'(word.tag[4:2]) - 4);
        expected = mac8_dot(shared_words, private_words[e], 5'd0);
        expect_value($sformatf("batch %0d member %0d", round, e), 32'(word.data), 32'(expected));
        expect_value("batch tag", 32'(word.tag), 32'(member_tag(engine_tag(0, 4, 1), e)));
        seen++;
      end
      expect_value("batch results", seen, 4);
      expect_value("batch acks", acks, 5);
    end
    expect_value("batch done", tile.nodes_done, 1);
    expect_value("model errors", fabric.errors.size(), 0);
  endtask

  initial begin
    int count;
    if (!$value$plusargs("count=%d", count)) count = 100000;
    hand_cases();
    $display("hand cases: %0d checks, %0d errors", checks, errors);
    random_cases(count);
    workload_case(4);
    batch_case();
    decode_case();
    channel_route_case();
    tree_case();
    $display("total: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $error("MODEL CHECK FAIL");
    else $display("MODEL CHECK PASS");
    $finish;
  end

endmodule
