  // TILES AND ENGINES
  // Tiles are numbered column by column from the south, which is also the order of the
  // chains: 0 to 3 in column 0, 4 to 7 in column 1, 8 and 9 in column 2, 10 and 11 in column 3.
  function automatic int tile_column(int tile);
    return (tile < 8) ? tile / 4 : 2 + (tile - 8) / 2;
  endfunction

  function automatic int tile_row(int tile);
    return (tile < 8) ? tile % 4 : (tile - 8) % 2;
  endfunction

  function automatic int tile_at(int column, int row);
    return (column < 2) ? 4 * column + row : 8 + 2 * (column - 2) + row;
  endfunction

  // Engine e is EE (e mod 4) of tile e / 4
  function automatic int engine_slot(int engine);
    return engine % 4;
  endfunction

  function automatic int engine_x(int engine);
    return 2 * tile_column(engine / 4) + engine % 2;
  endfunction

  function automatic int engine_y(int engine);
    return 2 * tile_row(engine / 4) + (engine % 4) / 2;
  endfunction

  function automatic int engine_at(int x, int y);
    return 4 * tile_at(x / 2, y / 2) + 2 * (y % 2) + x % 2;
  endfunction

  // WORKLOAD RESULT MAP
  // Each engine stores through one channel with a tag of its own there: the west arm east
  // along its row, the bottom arm east and then north, and the GB places every result by
  // its tag.
  function automatic int workload_channel(int engine);
    int x;
    int y;
    x = engine_x(engine);
    y = engine_y(engine);
    if (x >= 4) return x;
    if (y >= 4) return y - 4;
    return 4 + x;
  endfunction

  function automatic logic [7:0] result_tag(int engine);
    int x;
    int y;
    x = engine_x(engine);
    y = engine_y(engine);
    if (x >= 4) return gb_tag(x, 4 + y);
    if (y >= 4) return gb_tag(y - 4, x);
    return gb_tag(4 + x, y);
  endfunction

  // The engine whose result a GB tag names, or -1, decoded as the GB does
  function automatic int result_engine(logic [7:0] tag);
    int code;
    int row;
    int low;
    code = int'(tag[7:5]);
    row = int'(tag[4:2]);
    low = int'(tag[1:0]);
    if (row < 4) return -1;
    case (code)
      4: return engine_at(low, row);
      5: return engine_at(row - 4, low);
      6: return engine_at(row, low);
      default: return -1;
    endcase
  endfunction

  // COLUMN CHANNEL MAP
  // One channel and tag for each column and slot, shared by the rows so that one transfer
  // can load a whole column. The rows' results differ in value.
  function automatic int column_channel(int column, int slot);
    return (4 * column + slot) % CHANNELS;
  endfunction

  function automatic int column_tag(int column, int slot);
    return (4 * column + slot) / CHANNELS;
  endfunction
