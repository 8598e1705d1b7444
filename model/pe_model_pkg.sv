package pe_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS AND CODES
  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int PORT_EJECT = 4;            // data word for this engine
  localparam int PORT_ACK = 5;              // acknowledgement for this engine

  localparam int TAG_ENGINE = 0;
  localparam int TAG_GB = 1;
  localparam int TAG_ACK = 2;
  localparam int TAG_BROADCAST = 3;

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_SUB = 4'd2;
  localparam logic [3:0] OP_SHL = 4'd3;
  localparam logic [3:0] OP_SHR = 4'd4;
  localparam logic [3:0] OP_LT = 4'd5;
  localparam logic [3:0] OP_MAX = 4'd6;
  localparam logic [3:0] OP_MAC8 = 4'd7;
  localparam logic [3:0] OP_MACBF = 4'd8;
  localparam logic [3:0] OP_SEND = 4'd9;

  localparam logic [3:0] CFG_COORD = 4'd0;
  localparam logic [3:0] CFG_ISTORE = 4'd1;
  localparam logic [3:0] CFG_KERNEL = 4'd2;
  localparam logic [3:0] CFG_CONTEXT = 4'd3;
  localparam logic [3:0] CFG_OPSTORE = 4'd4;
  localparam logic [3:0] CFG_MODE = 4'd5;
  localparam logic [3:0] CFG_START = 4'd6;
  localparam logic [3:0] CFG_ENGCFG = 4'd7;

  localparam logic [1:0] STS_STORED = 2'd0;
  localparam logic [1:0] STS_NODE_DONE = 2'd1;
  localparam logic [1:0] STS_CHANNEL = 2'd2;
  localparam logic [1:0] STS_REFUSED = 2'd3;

  localparam logic [7:0] ACK_TAG = 8'hF0;   // {7, 4, 0}
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  // TAGS
  function automatic logic [7:0] engine_tag(int x, int y, int ctx);
    return {3'(x), 3'(y), 2'(ctx)};
  endfunction

  // Tag `sub` of a channel: 0 to 3 on channels 0 to 3, 0 to 7 on channels 4 to 7
  function automatic logic [7:0] gb_tag(int channel, int sub);
    if (channel < 4) return {3'd4, 3'(4 + channel), 2'(sub)};
    return {3'(5 + (sub / 4) % 2), 3'(channel), 2'(sub)};
  endfunction

  // The low bits of a broadcast tag are free and pass unchanged
  function automatic logic [7:0] broadcast_tag(logic [1:0] low = 2'd0);
    return {3'd7, 3'd7, low};
  endfunction

  function automatic logic [15:0] ack_data(int x, int y, int node);
    return {8'd0, 3'(x), 3'(y), 2'(node)};
  endfunction

  function automatic int tag_kind(logic [7:0] tag);
    if (tag[7:5] < 3'd4 || tag[4:2] < 3'd4) return TAG_ENGINE;
    if (tag[7:5] != 3'd7) return TAG_GB;
    if (tag[4:2] != 3'd7) return TAG_ACK;
    return TAG_BROADCAST;
  endfunction

  function automatic int gb_channel(logic [7:0] tag);
    if (tag[7:5] == 3'd4) return int'(tag[4:2]) - 4;
    return int'(tag[4:2]);
  endfunction

  // Member offset as a member adds it to every word it injects.
  function automatic logic [7:0] member_tag(logic [7:0] tag, int member);
    logic [1:0] m;
    m = 2'(member);
    case (tag_kind(tag))
      TAG_ENGINE: return {tag[7:5] + 3'(m[0]), tag[4:2] + 3'(m[1]), tag[1:0]};
      TAG_GB: return {tag[7:2], tag[1:0] + m};
      default: return tag;
    endcase
  endfunction

  function automatic logic [7:0] member_producer(logic [7:0] producer, int member);
    logic [1:0] m;
    m = 2'(member);
    return {producer[7:5] + 3'(m[0]), producer[4:2] + 3'(m[1]), producer[1:0]};
  endfunction

  // Data of a word a member injects: an acknowledgement's producer tag is offset too
  function automatic logic [15:0] member_data(logic [7:0] tag, logic [15:0] data, int member);
    if (tag_kind(tag) == TAG_ACK) return {data[15:8], member_producer(data[7:0], member)};
    return data;
  endfunction

  // ENCODERS
  function automatic logic [31:0] instr(logic [3:0] op, bit last, int rep, bit inc, int a, bit bs,
                                        bit keep, int b, bit route, logic [7:0] dst);
    return {op, last, 5'(rep), inc, 5'(a), bs, keep, 5'(b), route, dst};
  endfunction

  function automatic logic [31:0] chain_header(logic [3:0] kind, int row, bit all_rows, int engine,
                                               int index, int count, logic [7:0] immediate);
    return {kind, 2'(row), all_rows, 2'(engine), 7'(index), 8'(count), immediate};
  endfunction

  function automatic logic [31:0] coord_word(int tx, int ty);
    return chain_header(CFG_COORD, 0, 1'b0, 0, 0, 0, {4'd0, 2'(tx), 2'(ty)});
  endfunction

  function automatic logic [31:0] kernel_entry(int instances, int cal, int flow, bit flow_en, int st,
                                               bit st_en, int operands, logic [3:0] ctx_mask, int acks);
    return {8'(instances), 3'(cal), 3'(flow), flow_en, 3'(st), st_en, 6'(operands), ctx_mask, 3'(acks)};
  endfunction

  function automatic logic [31:0] context_word(int base, int length, bit shared, logic [7:0] producer,
                                               bit ack_en);
    return {5'(base), 6'(length), shared, producer, ack_en, 11'd0};
  endfunction

  function automatic logic [7:0] status_event(logic [1:0] kind, int count);
    return {kind, 6'(count)};
  endfunction

  // INTEGER AND ALU
  function automatic logic [31:0] mac8_step(logic [31:0] acc, logic [15:0] a, logic [15:0] b);
    logic signed [15:0] product;
    product = $signed(a[7:0]) * $signed(b[7:0]);
    return acc + 32'(product);
  endfunction

  function automatic logic [15:0] mac8_drain(logic [31:0] acc, logic [4:0] shift);
    logic signed [31:0] shifted;
    shifted = $signed(acc) >>> shift;
    if (shifted > 32'sd32767) return 16'h7FFF;
    if (shifted < -32'sd32768) return 16'h8000;
    return shifted[15:0];
  endfunction

  function automatic logic [15:0] alu_result(logic [3:0] op, logic [15:0] a, logic [15:0] b);
    case (op)
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_SHL: return a << b[3:0];
      OP_SHR: return $signed(a) >>> b[3:0];
      OP_LT: return ($signed(a) < $signed(b)) ? 16'd1 : 16'd0;
      OP_MAX: return ($signed(a) < $signed(b)) ? b : a;
      default: return 16'd0;
    endcase
  endfunction

  // FLOATING POINT
  function automatic bit fp32_is_nan(logic [31:0] f);
    return f[30:23] == 8'hFF && f[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(logic [31:0] f);
    return f[30:23] == 8'hFF && f[22:0] == 0;
  endfunction

  function automatic logic [31:0] fp32_flush(logic [31:0] f);
    if (f[30:23] == 8'd0) return {f[31], 31'd0};
    return f;
  endfunction

  function automatic logic [31:0] bf16_to_fp32(logic [15:0] h);
    return {h, 16'd0};
  endfunction

  // Exact BF16 x BF16 product. Eight-bit significands give at most 16 bits, so only the
  // exponent range can be left, and it ends in infinity or a signed zero.
  function automatic logic [31:0] bf16_mul(logic [15:0] a, logic [15:0] b);
    logic [31:0] fa;
    logic [31:0] fb;
    logic sign;
    logic [15:0] product;
    int exponent;
    logic [22:0] fraction;
    fa = fp32_flush(bf16_to_fp32(a));
    fb = fp32_flush(bf16_to_fp32(b));
    sign = fa[31] ^ fb[31];
    if (fp32_is_nan(fa) || fp32_is_nan(fb)) return FP32_NAN;
    if ((fp32_is_inf(fa) && fb[30:0] == 0) || (fp32_is_inf(fb) && fa[30:0] == 0)) return FP32_NAN;
    if (fp32_is_inf(fa) || fp32_is_inf(fb)) return {sign, 8'hFF, 23'd0};
    if (fa[30:0] == 0 || fb[30:0] == 0) return {sign, 31'd0};
    product = {8'd1, fa[22:16]} * {8'd1, fb[22:16]};
    exponent = int'(fa[30:23]) + int'(fb[30:23]) - 127;
    if (product[15]) begin
      exponent = exponent + 1;
      fraction = {product[14:0], 8'd0};
    end else begin
      fraction = {product[13:0], 9'd0};
    end
    if (exponent >= 255) return {sign, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign, 31'd0};
    return {sign, 8'(exponent), fraction};
  endfunction

  // FP32 add, round to nearest even. The exact sum of two normals is formed in a wide integer,
  // so a result below the normal range is exact and is flushed to zero with its own sign.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic signed [283:0] value_a;
    logic signed [283:0] value_b;
    logic signed [283:0] sum;
    logic [283:0] magnitude;
    logic [283:0] remainder;
    logic [283:0] half;
    logic [24:0] kept;
    int exponent_a;
    int exponent_b;
    int exponent_min;
    int lead;
    int shift;
    int exponent;
    logic sign;
    a = fp32_flush(a);
    b = fp32_flush(b);
    if (fp32_is_nan(a) || fp32_is_nan(b)) return FP32_NAN;
    if (fp32_is_inf(a) && fp32_is_inf(b)) return (a[31] == b[31]) ? a : FP32_NAN;
    if (fp32_is_inf(a)) return a;
    if (fp32_is_inf(b)) return b;
    if (a[30:0] == 0 && b[30:0] == 0) return {a[31] & b[31], 31'd0};
    if (a[30:0] == 0) return b;
    if (b[30:0] == 0) return a;

    exponent_a = int'(a[30:23]);
    exponent_b = int'(b[30:23]);
    exponent_min = (exponent_a < exponent_b) ? exponent_a : exponent_b;
    value_a = 284'({1'b1, a[22:0]}) << (exponent_a - exponent_min);
    value_b = 284'({1'b1, b[22:0]}) << (exponent_b - exponent_min);
    if (a[31]) value_a = -value_a;
    if (b[31]) value_b = -value_b;
    sum = value_a + value_b;
    if (sum == 0) return 32'd0;
    sign = sum < 0;
    magnitude = sign ? 284'(-sum) : 284'(sum);

    lead = 0;
    for (int i = 283; i >= 0; i--) begin
      if (magnitude[i]) begin
        lead = i;
        break;
      end
    end
    exponent = lead + exponent_min - 23;

    if (lead > 23) begin
      shift = lead - 23;
      kept = 25'(magnitude >> shift);
      remainder = magnitude & ((284'd1 << shift) - 284'd1);
      half = 284'd1 << (shift - 1);
      if (remainder > half || (remainder == half && kept[0])) kept = kept + 25'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
    end else begin
      kept = 25'(magnitude << (23 - lead));
    end

    if (exponent >= 255) return {sign, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign, 31'd0};
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [15:0] bf16_rne(logic [31:0] f);
    logic [15:0] upper;
    logic [15:0] lower;
    if (fp32_is_nan(f)) return BF16_NAN;
    f = fp32_flush(f);
    upper = f[31:16];
    lower = f[15:0];
    if (fp32_is_inf(f)) return upper;
    if (lower > 16'h8000 || (lower == 16'h8000 && upper[0])) upper = upper + 16'd1;
    return upper;
  endfunction

  function automatic logic [31:0] macbf_step(logic [31:0] partial, logic [15:0] a, logic [15:0] b);
    return fp32_add(partial, bf16_mul(a, b));
  endfunction

  function automatic logic [31:0] fp32_drain(logic [31:0] p0, logic [31:0] p1, logic [31:0] p2);
    return fp32_add(fp32_add(p0, p1), p2);
  endfunction

  function automatic logic [15:0] macbf_drain(logic [31:0] p0, logic [31:0] p1, logic [31:0] p2);
    return bf16_rne(fp32_drain(p0, p1, p2));
  endfunction

  // Whole dot products as one instruction computes them from zero
  function automatic logic [15:0] mac8_dot(logic [15:0] a[$], logic [15:0] b[$], logic [4:0] shift);
    logic [31:0] acc;
    acc = 0;
    foreach (a[i]) acc = mac8_step(acc, a[i], b[i]);
    return mac8_drain(acc, shift);
  endfunction

  function automatic logic [15:0] macbf_dot(logic [15:0] a[$], logic [15:0] b[$]);
    logic [31:0] partial[3];
    partial = '{32'd0, 32'd0, 32'd0};
    foreach (a[i]) partial[i % 3] = macbf_step(partial[i % 3], a[i], b[i]);
    return macbf_drain(partial[0], partial[1], partial[2]);
  endfunction

  // ROUTING
  function automatic bit engine_exists(int x, int y);
    return x >= 0 && x < 8 && y >= 0 && y < 8 && !(x >= 4 && y >= 4);
  endfunction

  function automatic void gb_exit(int channel, output int x, output int y, output int port);
    if (channel < 4) begin
      x = 3;
      y = 4 + channel;
      port = PORT_E;
    end else begin
      x = channel;
      y = 3;
      port = PORT_N;
    end
  endfunction

  function automatic int unicast_port(int x, int y, int dx, int dy);
    if (dx < x) return PORT_W;
    if (dy < y) return PORT_S;
    if (dx > x) return PORT_E;
    if (dy > y) return PORT_N;
    return PORT_EJECT;
  endfunction

  // Output of a unicast, GB or acknowledgement word at router (x, y)
  function automatic int next_hop(int x, int y, logic [7:0] tag, logic [15:0] data);
    int exit_x;
    int exit_y;
    int exit_port;
    int port;
    case (tag_kind(tag))
      TAG_ENGINE: return unicast_port(x, y, int'(tag[7:5]), int'(tag[4:2]));
      TAG_GB: begin
        gb_exit(gb_channel(tag), exit_x, exit_y, exit_port);
        port = unicast_port(x, y, exit_x, exit_y);
        return (port == PORT_EJECT) ? exit_port : port;
      end
      TAG_ACK: begin
        port = unicast_port(x, y, int'(data[7:5]), int'(data[4:2]));
        return (port == PORT_EJECT) ? PORT_ACK : port;
      end
      default: return -1;
    endcase
  endfunction

  // The one broadcast tree: in at (7, 3) from the notch (GB channel 7), west along row 3,
  // south from row 3 in every column and north from it in columns 0 to 3
  function automatic bit on_broadcast_tree(int x, int y, int from_port);
    case (from_port)
      PORT_N: return (y < 3) || (y == 3 && x == 7);
      PORT_E: return y == 3 && x < 7;
      PORT_S: return y > 3;
      default: return 1'b0;
    endcase
  endfunction

  // Outputs {W, S, E, N} (bit = port index) a broadcast word takes at (x, y), none off the tree
  function automatic logic [3:0] broadcast_outputs(int x, int y, int from_port);
    logic [3:0] out;
    out = 4'd0;
    if (!on_broadcast_tree(x, y, from_port)) return out;
    if (y == 3) begin
      if (x > 0) out[PORT_W] = 1'b1;
      out[PORT_S] = 1'b1;
      if (x <= 3) out[PORT_N] = 1'b1;
    end else if (y < 3) begin
      if (y > 0) out[PORT_S] = 1'b1;
    end else begin
      if (y < 7) out[PORT_N] = 1'b1;
    end
    return out;
  endfunction

  function automatic void port_step(int port, inout int x, inout int y);
    case (port)
      PORT_N: y = y + 1;
      PORT_E: x = x + 1;
      PORT_S: y = y - 1;
      PORT_W: x = x - 1;
      default: ;
    endcase
  endfunction

  function automatic int opposite_port(int port);
    return (port + 2) % 4;
  endfunction

  // TILE GEOMETRY
  function automatic int engine_index(int tx, int ty, int x, int y);
    return (y - 2 * ty) * 2 + (x - 2 * tx);
  endfunction

  function automatic bit in_tile(int tx, int ty, int x, int y);
    return x >= 2 * tx && x <= 2 * tx + 1 && y >= 2 * ty && y <= 2 * ty + 1;
  endfunction

  // Lane of the tile edge that port `port` of engine (x, y) drives, or -1 inside the tile
  function automatic int edge_lane(int tx, int ty, int x, int y, int port);
    int lx;
    int ly;
    lx = x - 2 * tx;
    ly = y - 2 * ty;
    case (port)
      PORT_W: return (lx == 0) ? ly : -1;
      PORT_E: return (lx == 1) ? ly : -1;
      PORT_S: return (ly == 0) ? lx : -1;
      PORT_N: return (ly == 1) ? lx : -1;
      default: return -1;
    endcase
  endfunction

  function automatic void lane_engine(int tx, int ty, int side, int lane, output int x, output int y);
    case (side)
      PORT_W: begin x = 2 * tx; y = 2 * ty + lane; end
      PORT_E: begin x = 2 * tx + 1; y = 2 * ty + lane; end
      PORT_S: begin x = 2 * tx + lane; y = 2 * ty; end
      default: begin x = 2 * tx + lane; y = 2 * ty + 1; end
    endcase
  endfunction

  // A notch-facing tile's GB channel on one of its edge lanes, or -1
  function automatic int lane_channel(int tx, int ty, int side, int lane);
    if (tx == 1 && (ty == 2 || ty == 3) && side == PORT_E) return 2 * (ty - 2) + lane;
    if (ty == 1 && (tx == 2 || tx == 3) && side == PORT_N) return 4 + 2 * (tx - 2) + lane;
    return -1;
  endfunction

  // TRANSACTION-LEVEL MODEL
  localparam int NODE_IDLE = 0;
  localparam int NODE_WAIT = 1;
  localparam int NODE_CAL = 2;
  localparam int NODE_DRAIN = 3;
  localparam int NODE_FLOW = 4;
  localparam int NODE_ST = 5;
  localparam int NODE_DONE = 6;

  localparam int PATH_FU = 0;
  localparam int PATH_SEND = 1;
  localparam int PATH_ACK = 2;
  localparam int PATH_DRAIN = 3;            // BF16 results leave the drain adder after later ALU results

  localparam int FETCH_DEPTH = 2;           // granted instructions a cluster holds ahead of issue
  localparam int DRAIN_SLACK = 6;           // issue slots between a node's last operation and its drain

  // Words of one source keep their order on every link they share
  function automatic int engine_source(int x, int y, int path, int node);
    return ((x * 8 + y) * 4 + path) * 4 + node;
  endfunction

  function automatic int input_source(int x, int y, int from_port);
    return 1024 + (x * 8 + y) * 4 + from_port;
  endfunction

  typedef struct {
    int x;
    int y;
    int port;
    logic [7:0] tag;
    logic [15:0] data;
    int source;
  } exit_word_t;

  typedef struct {
    int engine;
    logic [7:0] tag;
    logic [15:0] data;
    int source;
  } inject_word_t;

  typedef struct {
    logic [31:0] word;
    int node;
    int repeats_done;
  } issue_entry_t;

  class pe_engine_model;
    int x;
    int y;
    int depth;
    logic [15:0] store[];
    logic [31:0] istore[8];
    int ctx_base[4];
    int ctx_length[4];
    bit ctx_shared[4];
    logic [7:0] ctx_producer[4];
    bit ctx_ack_en[4];
    int ctx_fill[4];
    logic [4:0] out_shift;
    bit stream_enable;
    logic [15:0] stream[$];
    logic [31:0] acc;
    logic [31:0] partial[3];
    int mac_count;

    function new(int x, int y, int depth);
      this.x = x;
      this.y = y;
      this.depth = depth;
      store = new[depth];
      foreach (store[i]) store[i] = 16'd0;
      foreach (istore[i]) istore[i] = 32'd0;
      for (int c = 0; c < 4; c++) begin
        ctx_base[c] = 0;
        ctx_length[c] = 1;
        ctx_shared[c] = 1'b0;
        ctx_producer[c] = 8'd0;
        ctx_ack_en[c] = 1'b0;
        ctx_fill[c] = 0;
      end
      out_shift = 5'd0;
      stream_enable = 1'b0;
      acc = 32'd0;
      partial = '{32'd0, 32'd0, 32'd0};
      mac_count = 0;
    endfunction

    function void set_context(int c, logic [31:0] word);
      ctx_base[c] = int'(word[31:27]);
      ctx_length[c] = (word[26:21] == 0) ? 64 : int'(word[26:21]);
      ctx_shared[c] = word[20];
      ctx_producer[c] = word[19:12];
      ctx_ack_en[c] = word[11];
      ctx_fill[c] = 0;
    endfunction

    function void write_context(int c, logic [15:0] data);
      write(ctx_base[c] + ctx_fill[c], data);
      ctx_fill[c] = (ctx_fill[c] + 1) % ctx_length[c];
    endfunction

    function logic [15:0] read(int address);
      return store[address % depth];
    endfunction

    function void write(int address, logic [15:0] data);
      store[address % depth] = data;
    endfunction
  endclass

  class pe_sched_model;
    logic [31:0] kernel[4];
    int stage[4];
    int instances_left[4];
    int pc[4];
    int arrivals_missing[4][4];
    int acks_missing[4][4];
    int outstanding[4];
    int drain_at[4];

    function new();
      for (int n = 0; n < 4; n++) begin
        kernel[n] = 32'd0;
        stage[n] = NODE_IDLE;
        instances_left[n] = 0;
        pc[n] = 0;
        outstanding[n] = 0;
        drain_at[n] = 0;
        for (int m = 0; m < 4; m++) begin
          arrivals_missing[n][m] = 0;
          acks_missing[n][m] = 0;
        end
      end
    endfunction
  endclass

  // One tile: its engines, mode, schedulers, configuration framing and status counts.
  // Instructions take effect when they are granted, which equals the hardware for programs
  // that keep the specification's rules on hazards, acknowledgements and interleaving.
  class pe_tile_model;
    int tx;
    int ty;
    bit coord_valid;
    int depth;
    int mode;
    pe_engine_model engine[4];
    pe_sched_model sched[4];
    issue_entry_t issue[4][$];
    int issued_ops[4];
    inject_word_t outbox[$];

    int frame_left;
    logic [3:0] frame_kind;
    int frame_engine;
    int frame_index;
    bit frame_apply;

    int stored_words;
    int channel_words;
    int nodes_done;
    int refused;
    int done_log[$];                        // slot * 4 + node at each node completion
    string errors[$];

    function new(int tx, int ty, int depth);
      this.tx = tx;
      this.ty = ty;
      this.depth = depth;
      coord_valid = 1'b0;
      mode = 0;
      for (int e = 0; e < 4; e++) begin
        engine[e] = new(2 * tx + e % 2, 2 * ty + e / 2, depth);
        sched[e] = new();
        issued_ops[e] = 0;
      end
      frame_left = 0;
      frame_apply = 1'b0;
      stored_words = 0;
      channel_words = 0;
      nodes_done = 0;
      refused = 0;
    endfunction

    // CLUSTERS
    function int leader(int e);
      case (mode)
        1: return e & 2;
        2: return 0;
        default: return e;
      endcase
    endfunction

    function int cluster_size();
      case (mode)
        1: return 2;
        2: return 4;
        default: return 1;
      endcase
    endfunction

    function bit busy();
      for (int s = 0; s < 4; s++)
        for (int n = 0; n < 4; n++)
          if (sched[s].stage[n] != NODE_IDLE && sched[s].stage[n] != NODE_DONE) return 1'b1;
      return 1'b0;
    endfunction

    function bit has_engine(int x, int y);
      return coord_valid && in_tile(tx, ty, x, y);
    endfunction

    // CONFIGURATION CHAIN
    // Returns whether the word goes on to cfg_out.
    function bit chain_word(logic [31:0] word);
      logic [3:0] kind;
      bit addressed;
      if (frame_left > 0) begin
        if (frame_apply) apply_data(word);
        frame_index++;
        frame_left--;
        return 1'b1;
      end

      kind = word[31:28];
      frame_kind = kind;
      frame_engine = int'(word[24:23]);
      frame_index = int'(word[22:16]);
      frame_left = int'(word[15:8]);
      frame_apply = 1'b0;
      if (kind == CFG_COORD) begin
        if (!coord_valid) begin
          tx = int'(word[3:2]);
          ty = int'(word[1:0]);
          coord_valid = 1'b1;
          for (int e = 0; e < 4; e++) begin
            engine[e].x = 2 * tx + e % 2;
            engine[e].y = 2 * ty + e / 2;
          end
          return 1'b0;
        end
        return 1'b1;
      end

      addressed = coord_valid && (word[25] || int'(word[27:26]) == ty);
      if (!addressed || kind > CFG_ENGCFG) return 1'b1;
      if (busy()) begin
        refused++;
        return 1'b1;
      end
      case (kind)
        CFG_MODE: mode = int'(word[1:0]);
        CFG_START: start();
        CFG_ENGCFG: begin
          engine[frame_engine].out_shift = word[4:0];
          engine[frame_engine].stream_enable = word[5];
        end
        default: frame_apply = 1'b1;
      endcase
      return 1'b1;
    endfunction

    function void apply_data(logic [31:0] word);
      case (frame_kind)
        CFG_ISTORE: engine[frame_engine].istore[frame_index % 8] = word;
        CFG_KERNEL: sched[frame_engine].kernel[frame_index % 4] = word;
        CFG_CONTEXT: engine[frame_engine].set_context(frame_index % 4, word);
        CFG_OPSTORE: engine[frame_engine].write(frame_index, word[15:0]);
        default: ;
      endcase
    endfunction

    function void start();
      for (int l = 0; l < 4; l++) begin
        if (leader(l) != l) continue;
        for (int n = 0; n < 4; n++) begin
          logic [31:0] k;
          k = sched[l].kernel[n];
          sched[l].outstanding[n] = 0;
          for (int m = 0; m < 4; m++) begin
            sched[l].arrivals_missing[n][m] = int'(k[12:7]);
            sched[l].acks_missing[n][m] = 0;
          end
          if (k[31:24] != 0) begin
            sched[l].stage[n] = NODE_WAIT;
            sched[l].instances_left[n] = int'(k[31:24]);
            sched[l].pc[n] = int'(k[23:21]);
          end else begin
            sched[l].stage[n] = NODE_IDLE;
          end
        end
      end
    endfunction

    // ARRIVALS
    function int owner(int l, int c);
      for (int n = 0; n < 4; n++)
        if (sched[l].kernel[n][31:24] != 0 && sched[l].kernel[n][3 + c]) return n;
      return -1;
    endfunction

    function void arrival(int e, int c);
      int l;
      int n;
      int m;
      l = leader(e);
      m = e ^ l;
      n = owner(l, c);
      if (n < 0) return;
      case (sched[l].stage[n])
        NODE_WAIT, NODE_FLOW, NODE_ST: begin
          if (sched[l].arrivals_missing[n][m] == 0)
            errors.push_back($sformatf("tile (%0d,%0d) EE%0d context %0d: word beyond the operand count of node %0d",
                                       tx, ty, e, c, n));
          else
            sched[l].arrivals_missing[n][m]--;
        end
        NODE_CAL, NODE_DRAIN:
          errors.push_back($sformatf("tile (%0d,%0d) EE%0d context %0d: word while node %0d computes",
                                     tx, ty, e, c, n));
        default: ;
      endcase
    endfunction

    function void eject_word(int e, int c, logic [15:0] data);
      int l;
      l = leader(e);
      if (cluster_size() > 1 && l == e && engine[e].ctx_shared[c]) begin
        for (int k = 0; k < 4; k++) begin
          if (leader(k) != l) continue;
          engine[k].write_context(c, data);
          arrival(k, c);
        end
      end else begin
        engine[e].write_context(c, data);
        arrival(e, c);
      end
    endfunction

    function void ack_word(int e, int node);
      int l;
      int m;
      l = leader(e);
      m = e ^ l;
      if (sched[l].acks_missing[node][m] > 0) sched[l].acks_missing[node][m]--;
    endfunction

    function void broadcast_word(int e, logic [15:0] data);
      if (engine[e].stream_enable) engine[e].stream.push_back(data);
    endfunction

    // EXECUTION
    function void inject(int e, logic [7:0] tag, logic [15:0] data, int path, int node);
      inject_word_t word;
      word.engine = e;
      word.tag = tag;
      word.data = data;
      word.source = engine_source(engine[e].x, engine[e].y, path, node);
      if (tag_kind(tag) == TAG_GB) stored_words++;
      outbox.push_back(word);
    endfunction

    function void result(int e, int m, logic [31:0] word, logic [15:0] value, int step, int node,
                         int path = PATH_FU);
      logic [7:0] tag;
      tag = member_tag(word[7:0], m);
      if (word[8]) inject(e, tag, member_data(tag, value, m), path, node);
      else engine[e].write(int'(word[4:0]) + step, value);
    endfunction

    function void execute_repeat(int e, int m, logic [31:0] word, int r, int node);
      logic [3:0] op;
      int step;
      bit last;
      logic [15:0] a;
      logic [15:0] b;
      pe_engine_model unit;
      unit = engine[e];
      op = word[31:28];
      step = word[21] ? r : 0;
      last = r == int'(word[26:22]);
      if (op == OP_NOP || op > OP_MACBF) return;
      a = unit.read(int'(word[20:16]) + step);
      if (word[15]) b = unit.stream.pop_front();
      else b = unit.read(int'(word[13:9]) + step);
      case (op)
        OP_MAC8: begin
          unit.acc = mac8_step(unit.acc, a, b);
          if (last && !word[14]) begin
            result(e, m, word, mac8_drain(unit.acc, unit.out_shift), 0, node);
            unit.acc = 32'd0;
          end
        end
        OP_MACBF: begin
          unit.partial[unit.mac_count % 3] = macbf_step(unit.partial[unit.mac_count % 3], a, b);
          unit.mac_count++;
          if (last && !word[14]) begin
            result(e, m, word, macbf_drain(unit.partial[0], unit.partial[1], unit.partial[2]), 0, node,
                   PATH_DRAIN);
            unit.partial = '{32'd0, 32'd0, 32'd0};
            unit.mac_count = 0;
          end
        end
        default: result(e, m, word, alu_result(op, a, b), step, node);
      endcase
    endfunction

    // Runs the head of a cluster's issue queue as far as stream words allow
    function bit execute_head(int l);
      bit progress;
      issue_entry_t entry;
      int repeats;
      logic [3:0] op;
      progress = 1'b0;
      entry = issue[l][0];
      repeats = int'(entry.word[26:22]) + 1;
      op = entry.word[31:28];
      while (entry.repeats_done < repeats) begin
        if (op != OP_NOP && op <= OP_MACBF && entry.word[15]) begin
          bit ready;
          ready = 1'b1;
          for (int k = 0; k < 4; k++)
            if (leader(k) == l && engine[k].stream.size() == 0) ready = 1'b0;
          if (!ready) break;
        end
        for (int k = 0; k < 4; k++)
          if (leader(k) == l) execute_repeat(k, k ^ l, entry.word, entry.repeats_done, entry.node);
        entry.repeats_done++;
        issued_ops[l]++;
        progress = 1'b1;
      end
      issue[l][0] = entry;
      if (entry.repeats_done == repeats) begin
        void'(issue[l].pop_front());
        sched[l].outstanding[entry.node]--;
        if (sched[l].stage[entry.node] == NODE_DRAIN && sched[l].outstanding[entry.node] == 0)
          sched[l].drain_at[entry.node] = issued_ops[l] + DRAIN_SLACK;
        progress = 1'b1;
      end
      return progress;
    endfunction

    function bit eligible(int l, int n);
      if (sched[l].stage[n] == NODE_CAL) return 1'b1;
      if (sched[l].stage[n] != NODE_WAIT) return 1'b0;
      for (int m = 0; m < cluster_size(); m++)
        if (sched[l].arrivals_missing[n][m] != 0) return 1'b0;
      return 1'b1;
    endfunction

    function void grant(int l, int n);
      issue_entry_t entry;
      entry.word = engine[l].istore[sched[l].pc[n]];
      entry.node = n;
      entry.repeats_done = 0;
      issue[l].push_back(entry);
      sched[l].outstanding[n]++;
      if (entry.word[27]) begin
        sched[l].stage[n] = NODE_DRAIN;
      end else begin
        sched[l].stage[n] = NODE_CAL;
        sched[l].pc[n] = (sched[l].pc[n] + 1) % 8;
      end
    endfunction

    function void run_block(int l, int n, int address);
      int pc;
      logic [31:0] word;
      pc = address;
      for (int i = 0; i < 8; i++) begin
        word = engine[l].istore[pc];
        if (word[31:28] == OP_SEND) begin
          for (int k = 0; k < 4; k++) begin
            if (leader(k) != l) continue;
            for (int r = 0; r <= int'(word[26:22]); r++) begin
              logic [7:0] tag;
              tag = member_tag(word[7:0], k ^ l);
              inject(k, tag, member_data(tag, engine[k].read(int'(word[20:16]) + r), k ^ l), PATH_SEND, n);
            end
          end
        end
        if (word[27]) break;
        pc = (pc + 1) % 8;
      end
    endfunction

    function void end_instance(int l, int n);
      sched[l].instances_left[n]--;
      sched[l].pc[n] = int'(sched[l].kernel[n][23:21]);
      if (sched[l].instances_left[n] == 0) begin
        sched[l].stage[n] = NODE_DONE;
        nodes_done++;
        done_log.push_back(l * 4 + n);
      end else begin
        sched[l].stage[n] = NODE_WAIT;
      end
    endfunction

    function void finish_store(int l, int n);
      logic [31:0] k;
      k = sched[l].kernel[n];
      if (k[13]) run_block(l, n, int'(k[16:14]));
      end_instance(l, n);
    endfunction

    function bit try_flow(int l, int n);
      logic [31:0] k;
      k = sched[l].kernel[n];
      for (int m = 0; m < cluster_size(); m++)
        if (sched[l].acks_missing[n][m] != 0) return 1'b0;
      run_block(l, n, int'(k[20:18]));
      for (int m = 0; m < cluster_size(); m++) sched[l].acks_missing[n][m] = int'(k[2:0]);
      finish_store(l, n);
      return 1'b1;
    endfunction

    function void complete_drain(int l, int n);
      logic [31:0] k;
      k = sched[l].kernel[n];
      for (int e = 0; e < 4; e++) begin
        if (leader(e) != l) continue;
        for (int c = 0; c < 4; c++) begin
          if (!k[3 + c]) continue;
          engine[e].ctx_fill[c] = 0;
          if (engine[e].ctx_ack_en[c])
            inject(e, ACK_TAG, {8'd0, member_producer(engine[e].ctx_producer[c], e ^ l)}, PATH_ACK, n);
        end
      end
      for (int m = 0; m < 4; m++) sched[l].arrivals_missing[n][m] = int'(k[12:7]);
      if (k[17]) begin
        sched[l].stage[n] = NODE_FLOW;
        void'(try_flow(l, n));
      end else begin
        sched[l].stage[n] = NODE_ST;
        finish_store(l, n);
      end
    endfunction

    // One pass over every cluster. With force set, drains complete without waiting for
    // later issue slots, which is what time does once nothing else can move.
    function bit step(bit force_drain);
      bit progress;
      int n;
      progress = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (leader(l) != l) continue;
        forever begin
          if (issue[l].size() >= FETCH_DEPTH) break;
          n = -1;
          for (int i = 3; i >= 0; i--) if (eligible(l, i)) n = i;
          if (n < 0) break;
          grant(l, n);
          progress = 1'b1;
        end
        if (issue[l].size() > 0) progress |= execute_head(l);
        for (int i = 0; i < 4; i++) begin
          if (sched[l].stage[i] == NODE_DRAIN && sched[l].outstanding[i] == 0 &&
              (force_drain || issued_ops[l] >= sched[l].drain_at[i])) begin
            complete_drain(l, i);
            progress = 1'b1;
          end
        end
        for (int i = 0; i < 4; i++)
          if (sched[l].stage[i] == NODE_FLOW) progress |= try_flow(l, i);
      end
      return progress;
    endfunction

    function bit all_done();
      for (int s = 0; s < 4; s++)
        for (int n = 0; n < 4; n++)
          if (sched[s].stage[n] != NODE_IDLE && sched[s].stage[n] != NODE_DONE) return 1'b0;
      return outbox.size() == 0;
    endfunction
  endclass

  // A set of tiles joined by their mesh links. Words that leave the set are recorded as
  // exits with the engine and port they leave from.
  class pe_fabric_model;
    int depth;
    pe_tile_model tiles[$];
    exit_word_t exits[$];
    int dropped;                            // broadcast words that arrived off the tree
    string errors[$];

    function new(int depth);
      this.depth = depth;
      dropped = 0;
    endfunction

    function pe_tile_model add_tile(int tx, int ty);
      pe_tile_model tile;
      tile = new(tx, ty, depth);
      tiles.push_back(tile);
      return tile;
    endfunction

    function int find_tile(int x, int y);
      foreach (tiles[i]) if (tiles[i].has_engine(x, y)) return i;
      return -1;
    endfunction

    function void leave(int x, int y, int port, logic [7:0] tag, logic [15:0] data, int source);
      exit_word_t word;
      int t;
      word.x = x;
      word.y = y;
      word.port = port;
      word.tag = tag;
      word.data = data;
      word.source = source;
      exits.push_back(word);
      t = find_tile(x, y);
      if (t >= 0 && lane_channel(tiles[t].tx, tiles[t].ty, port,
                                 edge_lane(tiles[t].tx, tiles[t].ty, x, y, port)) >= 0)
        tiles[t].channel_words++;
    endfunction

    // A broadcast word that reaches a router through a port off the tree is dropped there
    function void route_broadcast(int x, int y, int from_port, logic [7:0] tag, logic [15:0] data,
                                  int source);
      logic [3:0] outputs;
      int t;
      int nx;
      int ny;
      if (!on_broadcast_tree(x, y, from_port)) begin
        dropped++;
        return;
      end
      t = find_tile(x, y);
      tiles[t].broadcast_word(engine_index(tiles[t].tx, tiles[t].ty, x, y), data);
      outputs = broadcast_outputs(x, y, from_port);
      for (int p = 0; p < 4; p++) begin
        if (!outputs[p]) continue;
        nx = x;
        ny = y;
        port_step(p, nx, ny);
        if (find_tile(nx, ny) >= 0) route_broadcast(nx, ny, opposite_port(p), tag, data, source);
        else leave(x, y, p, tag, data, source);
      end
    endfunction

    // Routes one word that is at router (x, y), having come in through from_port
    // (-1 for the local inject port).
    function void route(int x, int y, int from_port, logic [7:0] tag, logic [15:0] data, int source);
      int port;
      int t;
      if (find_tile(x, y) < 0) begin
        errors.push_back($sformatf("word tag %h data %h at (%0d,%0d), which the model does not hold", tag, data, x, y));
        return;
      end
      // A broadcast word that an engine injects goes only to that engine's own stream buffer
      if (tag_kind(tag) == TAG_BROADCAST) begin
        t = find_tile(x, y);
        if (from_port < 0) tiles[t].broadcast_word(engine_index(tiles[t].tx, tiles[t].ty, x, y), data);
        else route_broadcast(x, y, from_port, tag, data, source);
        return;
      end
      for (int hop = 0; hop < 32; hop++) begin
        t = find_tile(x, y);
        port = next_hop(x, y, tag, data);
        if (port == PORT_EJECT) begin
          tiles[t].eject_word(engine_index(tiles[t].tx, tiles[t].ty, x, y), int'(tag[1:0]), data);
          return;
        end
        if (port == PORT_ACK) begin
          tiles[t].ack_word(engine_index(tiles[t].tx, tiles[t].ty, x, y), int'(data[1:0]));
          return;
        end
        begin
          int nx;
          int ny;
          nx = x;
          ny = y;
          port_step(port, nx, ny);
          if (find_tile(nx, ny) < 0) begin
            leave(x, y, port, tag, data, source);
            return;
          end
          x = nx;
          y = ny;
        end
      end
      errors.push_back($sformatf("word tag %h data %h did not arrive", tag, data));
    endfunction

    // A word that reaches engine (x, y) through its port from_port from outside the set
    function void edge_input(int x, int y, int from_port, logic [7:0] tag, logic [15:0] data);
      route(x, y, from_port, tag, data, input_source(x, y, from_port));
      run();
    endfunction

    function bit deliver();
      bit progress;
      inject_word_t word;
      pe_engine_model unit;
      progress = 1'b0;
      foreach (tiles[t]) begin
        while (tiles[t].outbox.size() > 0) begin
          word = tiles[t].outbox.pop_front();
          unit = tiles[t].engine[word.engine];
          route(unit.x, unit.y, -1, word.tag, word.data, word.source);
          progress = 1'b1;
        end
      end
      return progress;
    endfunction

    function void run();
      bit progress;
      do begin
        progress = 1'b0;
        foreach (tiles[t]) progress |= tiles[t].step(1'b0);
        progress |= deliver();
        if (!progress) begin
          foreach (tiles[t]) progress |= tiles[t].step(1'b1);
          progress |= deliver();
        end
      end while (progress);
      foreach (tiles[t]) begin
        while (tiles[t].errors.size() > 0) errors.push_back(tiles[t].errors.pop_front());
      end
    endfunction

    function bit all_done();
      foreach (tiles[t]) if (!tiles[t].all_done()) return 1'b0;
      return 1'b1;
    endfunction
  endclass

endpackage
