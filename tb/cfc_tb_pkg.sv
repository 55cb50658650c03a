package cfc_tb_pkg;

  // a key of up to 128 bytes, byte 0 in the most significant byte, so that
  // comparing two keys as numbers compares them bytewise
  typedef logic [1023:0] key_t;

  localparam int MAX_RECORDS = 64;

  typedef enum int {
    OP_LOAD     = 0,
    OP_MERGE    = 1,
    OP_ABORT    = 2,
    OP_RESERVED = 3
  } op_e;

  typedef enum int {
    ST_OK       = 0,
    ST_ABORTED  = 1,
    ST_MCHK     = 2,
    ST_REJECTED = 3
  } status_e;

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONFIG   = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_ERRLOG   = 12'h00C;
  localparam logic [11:0] REG_ERRCOUNT = 12'h010;
  localparam logic [11:0] REG_ERRINJ   = 12'h014;

  localparam logic [31:0] ID_VALUE     = 32'h0CFC_0100;

  // AHB access results
  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_CANCELLED = 2;
  localparam int AHB_PROTOCOL  = 3;
  localparam int AHB_TIMEOUT   = 4;

  // error causes and injection targets
  localparam int CAUSE_L2     = 1;
  localparam int CAUSE_NODE   = 2;
  localparam int CAUSE_STREAM = 3;
  localparam int CAUSE_KEY    = 4;
  localparam int CAUSE_FIFO   = 5;

  localparam int INJ_NODE_WRITE   = 1;
  localparam int INJ_NODE_READ    = 2;
  localparam int INJ_KEY_WRITE    = 3;
  localparam int INJ_KEY_READ     = 4;
  localparam int INJ_STREAM_WRITE = 5;
  localparam int INJ_FIFO_WRITE   = 6;
  localparam int INJ_RESERVED     = 7;

  function automatic logic [7:0] key_byte(key_t key, int index);
    return key[1023-8*index-:8];
  endfunction

  function automatic logic [31:0] key_unit(key_t key, int unit);
    return key[1023-32*unit-:32];
  endfunction

  function automatic int key_units(int key_bytes);
    return (key_bytes + 3) / 4;
  endfunction

  // descending order inverts the key bytes; the padding stays zero
  function automatic key_t coded_key(key_t raw, int key_bytes, bit descending);
    key_t key;
    key = '0;
    for (int i = 0; i < key_bytes; i++) begin
      key[1023-8*i-:8] = descending ? ~raw[1023-8*i-:8] : raw[1023-8*i-:8];
    end
    return key;
  endfunction

  // first unit from `from` on where the keys differ, the last unit if none
  function automatic int first_difference(key_t a, key_t b, int from, int units);
    for (int u = from; u < units; u++) begin
      if (key_unit(a, u) != key_unit(b, u)) begin
        return u;
      end
    end
    return units - 1;
  endfunction

  // {unit offset, value} of key against base
  function automatic logic [36:0] codeword(key_t key, key_t base, int units);
    int u;
    u = first_difference(key, base, 0, units);
    return {u[4:0], key_unit(key, u)};
  endfunction

  function automatic logic [15:0] parity16(logic [127:0] data);
    logic [15:0] parity;
    for (int i = 0; i < 16; i++) begin
      parity[i] = ^data[8*i+:8];
    end
    return parity;
  endfunction

  function automatic logic [63:0] parity64(logic [511:0] data);
    logic [63:0] parity;
    for (int i = 0; i < 64; i++) begin
      parity[i] = ^data[8*i+:8];
    end
    return parity;
  endfunction

  function automatic logic [31:0] config_word(int key_bytes, int stride, bit descending);
    logic [31:0] word;
    word = '0;
    word[7:0] = key_bytes[7:0];
    word[23:8] = stride[15:0];
    word[24] = descending;
    return word;
  endfunction

  function automatic logic [31:0] errlog_word(bit fatal, int fatal_cause, int fatal_stream, bit corrected,
                                              int corrected_cause, int corrected_stream);
    logic [31:0] word;
    word = '0;
    if (fatal) begin
      word[0] = 1'b1;
      word[3:1] = fatal_cause[2:0];
      word[9:4] = fatal_stream[5:0];
    end
    if (corrected) begin
      word[16] = 1'b1;
      word[19:17] = corrected_cause[2:0];
      word[25:20] = corrected_stream[5:0];
    end
    return word;
  endfunction

  // xorshift64; each consumer keeps its own state
  function automatic logic [31:0] random_next(ref logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int lines_spanned(logic [43:0] address, int key_bytes);
    return (int'(address[5:0]) + 4 * key_units(key_bytes) - 1) / 64 + 1;
  endfunction

  localparam int MAX_MERGED = 64 * MAX_RECORDS;

  // a step counts as decided by codewords alone when no compare on its path
  // ties and the last L2 beat of its candidate key was taken at least this
  // many cycles before the record two places earlier left
  localparam int RESIDENT_MARGIN = 32;

  // streams, the memory that holds them and the expected merge, kept in one
  // object so that the simulator builds each method once
  class merge_model;

    // configuration as the bench last set it
    int cfg_key_bytes = 128;
    int cfg_stride = 128;
    bit cfg_descending = 0;

    logic [63:0] random_keys = 64'h1;

    // streams
    key_t        raw_key [64][MAX_RECORDS];
    key_t        merge_key [64][MAX_RECORDS];
    logic [43:0] stream_base [64];
    int          stream_count [64];
    int          stream_key_bytes [64];
    int          stream_stride [64];
    bit          stream_loaded [64];
    int          fetch_next [64];
    bit          fetch_busy [64];
    int          corrupt_left [64][MAX_RECORDS];
    longint      arrival [64][MAX_RECORDS];
    logic [43:0] next_free = 44'h0_0100_0000;

    // memory behind the L2
    logic [7:0]  memory [logic [43:0]];

    // expected merge and what left
    int           merged_count = 0;
    int           merged_stream [MAX_MERGED];
    int           merged_record [MAX_MERGED];
    logic [127:0] merged_data [MAX_MERGED];
    int           step_chunks [MAX_MERGED + 1];
    int           step_stream [MAX_MERGED + 1];
    int           step_record [MAX_MERGED + 1];
    int           out_count = 0;
    longint       out_cycle [MAX_MERGED];

    // figures
    int  tie_samples [5];
    real tie_worst = 0.0;
    int  interval_worst = 0;
    int  interval_samples = 0;

    function new(int seed);
      random_keys = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      for (int s = 0; s < 64; s++) begin
        stream_base[s] = '0;
        stream_count[s] = 0;
        stream_key_bytes[s] = 128;
        stream_stride[s] = 128;
        stream_loaded[s] = 0;
        fetch_next[s] = 0;
        fetch_busy[s] = 0;
      end
      for (int c = 0; c < 5; c++) begin
        tie_samples[c] = 0;
      end
    endfunction

    // errors

    int    errors = 0;
    string test_name = "";

    function void report(string message, longint cycle);
      if (errors >= 12) begin
        return;
      end
      errors++;
      $display("ERROR at %0t ps, nest cycle %0d: %s", $time, cycle, message);
      if (errors >= 12) begin
        $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    function string response_name(int result);
      case (result)
        AHB_OKAY: return "OKAY";
        AHB_ERROR: return "ERROR";
        AHB_CANCELLED: return "cancelled";
        AHB_PROTOCOL: return "protocol violation";
        default: return "no response";
      endcase
    endfunction

    function void ahb_verdict(bit write, logic [11:0] address, logic [2:0] size, int result, int expected,
                              string note, longint cycle);
      string kind;
      kind = "read";
      if (write) begin
        kind = "write";
      end
      if (result == AHB_PROTOCOL) begin
        report($sformatf("AHB %s of %h: %s", kind, address, note), cycle);
      end else if (result != expected) begin
        report($sformatf("AHB %s of %h size %0d: %s, expected %s", kind, address, size, response_name(result),
                         response_name(expected)), cycle);
      end
    endfunction

    function void check_register(logic [11:0] address, logic [31:0] value, logic [31:0] expected, string what,
                                 longint cycle);
      if (value !== expected) begin
        report($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected), cycle);
      end
    endfunction

    function int key_pick(int range);
      logic [31:0] value;
      value = random_next(random_keys);
      return int'(value % range);
    endfunction

    function key_t random_key(int key_bytes, int prefix_bytes);
      key_t key;
      key = '0;
      for (int b = 0; b < key_bytes; b++) begin
        key[1023-8*b-:8] = b < prefix_bytes ? 8'(8'h41 + b % 23) : 8'(key_pick(256));
      end
      return key;
    endfunction

    function key_t text_key(string text);
      key_t key;
      key = '0;
      for (int b = 0; b < text.len(); b++) begin
        key[1023-8*b-:8] = text[b];
      end
      return key;
    endfunction

    function key_t number_key(logic [63:0] value);
      key_t key;
      key = '0;
      key[1023-:64] = value;
      return key;
    endfunction

    function key_t with_unit(key_t key, int unit, logic [31:0] value);
      key[1023-32*unit-:32] = value;
      return key;
    endfunction

    function logic [7:0] memory_byte(logic [43:0] address);
      if (memory.exists(address)) begin
        return memory[address];
      end
      return address[7:0] ^ address[15:8] ^ address[23:16] ^ 8'hA5;
    endfunction

    function logic [43:0] record_address(int s, int i);
      return stream_base[s] + 44'(i) * 44'(stream_stride[s]);
    endfunction

    function void unload_all();
      for (int s = 0; s < 64; s++) begin
        stream_loaded[s] = 0;
      end
    endfunction

    // writes the keys of stream s, sorted in merge order, at a fresh address
    // with the present configuration. The bytes between keys keep their
    // background values, so key padding must come from the block.
    function void place_stream(int s, int count);
      key_t key;
      key_t raw;
      int j;
      logic [43:0] base;
      for (int i = 0; i < count; i++) begin
        merge_key[s][i] = coded_key(raw_key[s][i], cfg_key_bytes, cfg_descending);
      end
      for (int i = 1; i < count; i++) begin
        key = merge_key[s][i];
        raw = raw_key[s][i];
        j = i - 1;
        while (j >= 0 && merge_key[s][j] > key) begin
          merge_key[s][j+1] = merge_key[s][j];
          raw_key[s][j+1] = raw_key[s][j];
          j--;
        end
        merge_key[s][j+1] = key;
        raw_key[s][j+1] = raw;
      end
      base = next_free + 44'(key_pick(64));
      next_free = ((base + 44'(count * cfg_stride) + 44'd4096) >> 12) << 12;
      stream_base[s] = base;
      stream_count[s] = count;
      stream_key_bytes[s] = cfg_key_bytes;
      stream_stride[s] = cfg_stride;
      for (int i = 0; i < count; i++) begin
        for (int b = 0; b < cfg_key_bytes; b++) begin
          memory[record_address(s, i) + 44'(b)] = key_byte(raw_key[s][i], b);
        end
      end
      for (int i = 0; i < MAX_RECORDS; i++) begin
        corrupt_left[s][i] = 0;
        arrival[s][i] = -1;
      end
    endfunction

    // takes the keys of a stream that is already in memory
    function void adopt_stream(int s, logic [43:0] base, int count);
      stream_base[s] = base;
      stream_count[s] = count;
      stream_key_bytes[s] = cfg_key_bytes;
      stream_stride[s] = cfg_stride;
      for (int i = 0; i < count; i++) begin
        raw_key[s][i] = '0;
        for (int b = 0; b < cfg_key_bytes; b++) begin
          raw_key[s][i][1023-8*b-:8] = memory_byte(record_address(s, i) + 44'(b));
        end
        merge_key[s][i] = coded_key(raw_key[s][i], cfg_key_bytes, cfg_descending);
      end
      for (int i = 0; i < MAX_RECORDS; i++) begin
        corrupt_left[s][i] = 0;
        arrival[s][i] = -1;
      end
    endfunction

    function void random_streams(int first, int last, int records, int prefix_bytes);
      for (int s = first; s <= last; s++) begin
        for (int i = 0; i < records; i++) begin
          raw_key[s][i] = random_key(cfg_key_bytes, prefix_bytes);
        end
        place_stream(s, records);
      end
    endfunction

    // expected merge: a stable sort by key of every record of the loaded
    // streams below N, in stream and record order, so equal keys leave in
    // stream order

    function bit sorts_before(int stream_a, int record_a, int stream_b, int record_b);
      if (merge_key[stream_a][record_a] != merge_key[stream_b][record_b]) begin
        return merge_key[stream_a][record_a] < merge_key[stream_b][record_b];
      end
      if (stream_a != stream_b) begin
        return stream_a < stream_b;
      end
      return record_a < record_b;
    endfunction

    // returns 0 when the bench's own loser tree disagrees with the sort
    function bit expect_merge(int streams);
      int order_stream [MAX_MERGED];
      int order_record [MAX_MERGED];
      int spare_stream [MAX_MERGED];
      int spare_record [MAX_MERGED];
      int n;
      int units;
      key_t previous;
      logic [36:0] code;
      logic [127:0] data;

      n = 0;
      for (int s = 0; s < streams; s++) begin
        if (stream_loaded[s]) begin
          for (int i = 0; i < stream_count[s]; i++) begin
            order_stream[n] = s;
            order_record[n] = i;
            n++;
          end
        end
      end

      // bottom-up merge sort, stable
      for (int width = 1; width < n; width *= 2) begin
        for (int low = 0; low < n; low += 2 * width) begin
          int middle;
          int high;
          int a;
          int b;
          int k;
          middle = low + width < n ? low + width : n;
          high = low + 2 * width < n ? low + 2 * width : n;
          a = low;
          b = middle;
          k = low;
          while (a < middle || b < high) begin
            if (b >= high || (a < middle && !sorts_before(order_stream[b], order_record[b], order_stream[a], order_record[a]))) begin
              spare_stream[k] = order_stream[a];
              spare_record[k] = order_record[a];
              a++;
            end else begin
              spare_stream[k] = order_stream[b];
              spare_record[k] = order_record[b];
              b++;
            end
            k++;
          end
        end
        for (int k = 0; k < n; k++) begin
          order_stream[k] = spare_stream[k];
          order_record[k] = spare_record[k];
        end
      end

      units = key_units(cfg_key_bytes);
      previous = '0;
      for (int k = 0; k < n; k++) begin
        int s;
        int i;
        s = order_stream[k];
        i = order_record[k];
        code = codeword(merge_key[s][i], previous, units);
        data = '0;
        data[43:0] = record_address(s, i);
        data[75:44] = code[31:0];
        data[80:76] = code[36:32];
        data[86:81] = s[5:0];
        data[87] = k == n - 1;
        merged_stream[k] = s;
        merged_record[k] = i;
        merged_data[k] = data;
        previous = merge_key[s][i];
      end
      merged_count = n;
      out_count = 0;
      return annotate_steps(streams);
    endfunction

    // replays the merge on a loser tree of the block's shape (leaf i is stream
    // i, node j of level l covers leaves j*2^l to (j+1)*2^l-1) and notes the
    // 32-byte chunks that the tie compares of each step read. Every node on
    // the path of the last winner holds a code against that winner's key, so
    // two entries tie when their codes against it are equal short of the
    // last unit

    function bit exhausted(int s, int streams, int position);
      return !(s < streams && stream_loaded[s] && position < stream_count[s]);
    endfunction

    function bit tree_beats(int a, int b, int streams, int position [64]);
      bit ea;
      bit eb;
      ea = exhausted(a, streams, position[a]);
      eb = exhausted(b, streams, position[b]);
      if (ea || eb) begin
        return ea && eb ? a < b : eb;
      end
      if (merge_key[a][position[a]] != merge_key[b][position[b]]) begin
        return merge_key[a][position[a]] < merge_key[b][position[b]];
      end
      return a < b;
    endfunction

    function int tie_chunks(int a, int b, key_t base, int units, int streams, int position [64]);
      logic [36:0] code_a;
      logic [36:0] code_b;
      int u;
      int d;
      if (exhausted(a, streams, position[a]) || exhausted(b, streams, position[b])) begin
        return 0;
      end
      code_a = codeword(merge_key[a][position[a]], base, units);
      code_b = codeword(merge_key[b][position[b]], base, units);
      u = int'(code_a[36:32]);
      if (code_a != code_b || u == units - 1) begin
        return 0;
      end
      d = first_difference(merge_key[a][position[a]], merge_key[b][position[b]], u + 1, units);
      return d / 8 - (u + 1) / 8 + 1;
    endfunction

    function bit annotate_steps(int streams);
      int node [7][32];
      int winner [7][64];
      int position [64];
      int units;
      int w;
      units = key_units(cfg_key_bytes);
      for (int s = 0; s < 64; s++) begin
        position[s] = 0;
        winner[0][s] = s;
      end
      for (int l = 1; l <= 6; l++) begin
        for (int j = 0; j < (64 >> l); j++) begin
          int a;
          int b;
          a = winner[l-1][2*j];
          b = winner[l-1][2*j+1];
          if (tree_beats(a, b, streams, position)) begin
            winner[l][j] = a;
            node[l][j] = b;
          end else begin
            winner[l][j] = b;
            node[l][j] = a;
          end
        end
      end
      w = winner[6][0];
      for (int k = 0; k < merged_count; k++) begin
        key_t base;
        int candidate;
        int chunks;
        if (exhausted(w, streams, position[w]) || w != merged_stream[k] || position[w] != merged_record[k]) begin
          return 0;
        end
        base = merge_key[w][position[w]];
        position[w]++;
        step_stream[k+1] = w;
        step_record[k+1] = exhausted(w, streams, position[w]) ? -1 : position[w];
        chunks = 0;
        candidate = w;
        for (int l = 1; l <= 6; l++) begin
          int j;
          int other;
          j = w >> l;
          other = node[l][j];
          chunks += tie_chunks(candidate, other, base, units, streams, position);
          if (tree_beats(other, candidate, streams, position)) begin
            node[l][j] = candidate;
            candidate = other;
          end
        end
        step_chunks[k+1] = chunks;
        w = candidate;
      end
      return exhausted(w, streams, position[w]);
    endfunction

    // figures

    function bit step_resident(int k);
      longint taken;
      if (k < 3 || k > merged_count) begin
        return 0;
      end
      if (step_record[k] < 0) begin
        return 1;
      end
      taken = arrival[step_stream[k]][step_record[k]];
      return taken >= 0 && taken + RESIDENT_MARGIN <= out_cycle[k-2];
    endfunction

    function bit codeword_step(int k);
      return step_resident(k) && step_chunks[k] == 0;
    endfunction

    // the record pushed by a step may leave one step later than the record
    // it decides, so the interval between records k and k+1 is counted only
    // when the steps that decide records k+1 and k+2 both qualify
    function void measure_intervals();
      for (int k = 0; k + 1 < out_count; k++) begin
        if (codeword_step(k + 1) && codeword_step(k + 2)) begin
          int interval;
          interval = int'(out_cycle[k+1] - out_cycle[k]);
          interval_samples++;
          if (interval > interval_worst) begin
            interval_worst = interval;
          end
        end
      end
    endfunction

    // a tie step m whose neighbours m-1 and m+1 are decided by codewords shows
    // in one of the two intervals that end at records m-1 and m, and a
    // neighbour shows in the other
    function void measure_ties();
      for (int m = 3; m + 1 <= merged_count && m < out_count; m++) begin
        int c;
        longint longest;
        c = step_chunks[m];
        if (c > 0 && step_resident(m) && codeword_step(m - 1) && codeword_step(m + 1)) begin
          real cost;
          longest = out_cycle[m-1] - out_cycle[m-2];
          if (out_cycle[m] - out_cycle[m-1] > longest) begin
            longest = out_cycle[m] - out_cycle[m-1];
          end
          cost = real'(longest - 7) / real'(c);
          tie_samples[c > 4 ? 4 : c]++;
          if (cost > tie_worst) begin
            tie_worst = cost;
          end
        end
      end
    endfunction

  endclass

endpackage
