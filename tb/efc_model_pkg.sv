package efc_model_pkg;

  localparam int COLUMNS = 240;
  localparam int ROWS = 180;
  localparam int CELL_COLUMNS = 60;
  localparam int CELL_ROWS = 45;
  localparam int SYMBOL_COLUMNS = 30;
  localparam int SYMBOL_ROWS = 23;
  localparam int SYMBOLS = SYMBOL_COLUMNS * SYMBOL_ROWS;
  localparam int ALPHABET = 33;
  localparam int MAX_LENGTH = 15;
  localparam int MIN_PAYLOAD = 22;
  localparam int MAX_PAYLOAD = 324;
  localparam bit [7:0] SYNC = 8'hE5;

  typedef bit [COLUMNS-1:0] row_t;
  typedef row_t bitmap_t [2][ROWS];
  typedef bit [5:0] symbols_t [SYMBOLS];
  typedef bit [3:0] lengths_t [ALPHABET];
  typedef bit [14:0] codes_t [ALPHABET];
  typedef bit [31:0] words_t [$];

  // bitmap

  function automatic void map_clear(ref bitmap_t map);
    for (int p = 0; p < 2; p++)
      for (int y = 0; y < ROWS; y++)
        map[p][y] = '0;
  endfunction

  function automatic bit in_array(int x, int y);
    return x >= 0 && x < COLUMNS && y >= 0 && y < ROWS;
  endfunction

  function automatic void map_set(ref bitmap_t map, input int x, input int y, input bit pol);
    if (in_array(x, y))
      map[pol][y][x] = 1'b1;
  endfunction

  function automatic bit map_get(const ref bitmap_t map, input int x, input int y, input bit pol);
    if (!in_array(x, y))
      return 1'b0;
    return map[pol][y][x];
  endfunction

  function automatic int map_population(const ref bitmap_t map);
    int total = 0;
    for (int p = 0; p < 2; p++)
      for (int y = 0; y < ROWS; y++)
        total += $countones(map[p][y]);
    return total;
  endfunction

  // filter

  // neighbour counts are added bit-sliced over whole rows
  function automatic void filter(const ref bitmap_t map, input int filter_min, ref bitmap_t survivors);
    // kept out of line, since inlined into the packet checker it makes the bench take minutes to compile
    /* verilator no_inline_task */
    row_t above, here, below, carry, sum_bit, equal, enough;
    row_t count [4];
    row_t shifted [8];

    for (int p = 0; p < 2; p++)
      for (int y = 0; y < ROWS; y++) begin
        here = map[p][y];
        survivors[p][y] = '0;
        if (here == '0)
          continue;
        above = (y > 0) ? map[p][y-1] : '0;
        below = (y < ROWS - 1) ? map[p][y+1] : '0;
        shifted[0] = above << 1;
        shifted[1] = above;
        shifted[2] = above >> 1;
        shifted[3] = here << 1;
        shifted[4] = here >> 1;
        shifted[5] = below << 1;
        shifted[6] = below;
        shifted[7] = below >> 1;

        for (int b = 0; b < 4; b++)
          count[b] = '0;
        for (int n = 0; n < 8; n++) begin
          carry = shifted[n];
          for (int b = 0; b < 4; b++) begin
            sum_bit = count[b] ^ carry;
            carry = count[b] & carry;
            count[b] = sum_bit;
          end
        end

        enough = '0;
        for (int value = filter_min; value <= 8; value++) begin
          equal = '1;
          for (int b = 0; b < 4; b++)
            equal &= value[b] ? count[b] : ~count[b];
          enough |= equal;
        end
        survivors[p][y] = here & enough;
      end
  endfunction

  // count and pool

  function automatic void window_symbols(const ref bitmap_t map, input int filter_min, output symbols_t symbols);
    /* verilator no_inline_task */
    bitmap_t survivors;
    int counts [CELL_ROWS][CELL_COLUMNS];
    int largest;

    filter(map, filter_min, survivors);

    for (int cy = 0; cy < CELL_ROWS; cy++)
      for (int cx = 0; cx < CELL_COLUMNS; cx++)
        counts[cy][cx] = 0;
    for (int p = 0; p < 2; p++)
      for (int y = 0; y < ROWS; y++) begin
        if (survivors[p][y] == '0)
          continue;
        for (int cx = 0; cx < CELL_COLUMNS; cx++)
          counts[y / 4][cx] += $countones(survivors[p][y][4*cx +: 4]);
      end

    for (int py = 0; py < SYMBOL_ROWS; py++)
      for (int px = 0; px < SYMBOL_COLUMNS; px++) begin
        largest = 0;
        for (int cy = 2 * py; cy <= 2 * py + 1 && cy < CELL_ROWS; cy++)
          for (int cx = 2 * px; cx <= 2 * px + 1; cx++)
            if (counts[cy][cx] > largest)
              largest = counts[cy][cx];
        symbols[py * SYMBOL_COLUMNS + px] = 6'(largest);
      end
  endfunction

  // canonical code

  function automatic void default_lengths(output lengths_t lengths);
    for (int s = 0; s < ALPHABET; s++)
      lengths[s] = 4'd6;
  endfunction

  function automatic bit table_valid(input lengths_t lengths);
    int unsigned kraft = 0;
    for (int s = 0; s < ALPHABET; s++) begin
      if (lengths[s] < 1 || lengths[s] > MAX_LENGTH)
        return 1'b0;
      kraft += 1 << (MAX_LENGTH - lengths[s]);
    end
    return kraft <= (1 << MAX_LENGTH);
  endfunction

  function automatic void canonical_codes(input lengths_t lengths, output codes_t codes);
    /* verilator no_inline_task */
    int count [MAX_LENGTH + 1];
    int next [MAX_LENGTH + 1];

    for (int n = 0; n <= MAX_LENGTH; n++)
      count[n] = 0;
    for (int s = 0; s < ALPHABET; s++)
      count[lengths[s]]++;
    next[0] = 0;
    next[1] = 0;
    for (int n = 2; n <= MAX_LENGTH; n++)
      next[n] = 2 * (next[n-1] + count[n-1]);
    for (int s = 0; s < ALPHABET; s++) begin
      codes[s] = 15'(next[lengths[s]]);
      next[lengths[s]]++;
    end
  endfunction

  // payload and header

  function automatic void encode(const ref symbols_t symbols, input lengths_t lengths, output words_t payload);
    /* verilator no_inline_task */
    codes_t codes;
    bit [31:0] word = '0;
    int filled = 0;

    canonical_codes(lengths, codes);
    payload = {};
    for (int i = 0; i < SYMBOLS; i++) begin
      int s = symbols[i];
      for (int b = lengths[s] - 1; b >= 0; b--) begin
        word[31 - filled] = codes[s][b];
        filled++;
        if (filled == 32) begin
          payload.push_back(word);
          word = '0;
          filled = 0;
        end
      end
    end
    if (filled != 0)
      payload.push_back(word);
  endfunction

  function automatic bit [31:0] header_word(input int number, input bit table_id, input bit dropped, input int length);
    return {SYNC, 12'(number), table_id, dropped, 1'b0, 9'(length)};
  endfunction

  function automatic void window_packet(const ref bitmap_t map, input int filter_min, input lengths_t lengths,
                                        input int number, input bit table_id, input bit dropped, output words_t packet);
    symbols_t symbols;
    words_t payload;

    window_symbols(map, filter_min, symbols);
    encode(symbols, lengths, payload);
    packet = payload;
    packet.push_front(header_word(number, table_id, dropped, payload.size()));
  endfunction

  // decoder

  // empty on success, else the first fault found
  function automatic string decode(const ref words_t payload, input lengths_t lengths, output symbols_t symbols);
    /* verilator no_inline_task */
    codes_t codes;
    int position = 0;
    int total_bits = payload.size() * 32;

    canonical_codes(lengths, codes);
    for (int i = 0; i < SYMBOLS; i++)
      symbols[i] = '0;

    for (int i = 0; i < SYMBOLS; i++) begin
      bit [14:0] value = '0;
      int found = -1;
      for (int n = 1; n <= MAX_LENGTH && found < 0; n++) begin
        if (position >= total_bits)
          return $sformatf("payload ends inside symbol %0d", i);
        value = {value[13:0], payload[position / 32][31 - position % 32]};
        position++;
        for (int s = 0; s < ALPHABET; s++)
          if (lengths[s] == n && codes[s] == value)
            found = s;
      end
      if (found < 0)
        return $sformatf("no code matches at symbol %0d (bit %0d)", i, position);
      symbols[i] = 6'(found);
    end

    if ((position + 31) / 32 != payload.size())
      return $sformatf("%0d payload words hold %0d coded bits", payload.size(), position);
    for (int p = position; p < total_bits; p++)
      if (payload[p / 32][31 - p % 32])
        return $sformatf("pad bit %0d of the last word is set", 31 - p % 32);
    return "";
  endfunction

endpackage
