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

  // WORKLOAD CHANNEL MAP
  // Results stay off the H tree of channel 4 and below one word a cycle on every channel.
  function automatic int workload_channel(int engine);
    int x;
    int y;
    x = engine_x(engine);
    y = engine_y(engine);
    if (x >= 4) return x;
    if (y >= 4) return y - 4;
    if (y == 3) return 4;
    return 4 + x;
  endfunction

  // Engines sharing a channel get the low tag bits in turn, which keeps the result streams
  // of one channel apart as far as two bits allow.
  function automatic int workload_tag(int engine);
    int position;
    position = 0;
    for (int other = 0; other < engine; other++)
      if (workload_channel(other) == workload_channel(engine)) position++;
    return position % 4;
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
