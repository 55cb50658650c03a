module cfc_tree (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_en,
    input  logic         flush,
    input  logic [5:0]   cfg_key_units,
    input  logic [15:0]  cfg_stride,

    input  logic         merge_start,
    input  logic [6:0]   merge_streams,
    input  logic [63:0]  loaded,
    output logic         tree_done,

    output logic         st_req,
    output logic         st_we,
    output logic [6:0]   st_addr,
    output logic [62:0]  st_wdata,
    output logic         st_write_due,
    input  logic [63:0]  st_rdata,
    input  logic         cw_valid,

    output logic         fifo_push,
    input  logic         fifo_room,
    output logic [111:0] fifo_payload,

    output logic         fr_tree_valid,
    input  logic         fr_tree_ready,
    output logic [5:0]   fr_tree_stream,
    output logic [43:0]  fr_tree_addr,

    output logic [63:0]  cur_slot,

    output logic         tie_valid,
    input  logic         tie_ready,
    output logic [5:0]   tie_stream_a,
    output logic         tie_slot_a,
    output logic [5:0]   tie_stream_b,
    output logic         tie_slot_b,
    output logic [4:0]   tie_unit,
    input  logic         tie_done,
    input  logic         tie_a_wins,
    input  logic [4:0]   tie_loser_unit,
    input  logic [31:0]  tie_loser_value,
    input  logic         tie_error,

    input  logic [2:0]   inj_target,
    output logic         inj_fired,
    output logic         err_corr,
    output logic         err_fatal,
    output logic [2:0]   err_cause,
    output logic [5:0]   err_stream
);

  // The slot of an entry's key is kept in the spare macro bit, because it cannot change while the
  // entry sits in a node.
  typedef struct packed {
    logic        slot;
    logic        eor;
    logic [5:0]  stream;
    logic [4:0]  unit;
    logic [31:0] value;
    logic        parity;
  } node_t;

  typedef enum logic [3:0] {
    Idle,
    Init,
    Ready,
    First,
    Climb,
    Wait,
    Restore,
    Done,
    Failed
  } phase_t;

  localparam logic [2:0] CauseNode  = 3'd2;
  localparam logic [2:0] CauseTable = 3'd3;
  localparam logic [2:0] CauseKey   = 3'd4;

  localparam logic [2:0] InjectNodeWrite = 3'd1;
  localparam logic [2:0] InjectNodeRead  = 3'd2;

  // x is the entry going up and y the node it meets, both without parity
  function automatic logic goes_up(input logic [43:0] x, input logic [43:0] y, input logic [4:0] last_unit);
    logic [37:0] rank_x;
    logic [37:0] rank_y;
    logic        settle;
    rank_x = {~x[43], x[36:0]} ^ {6'd0, 32'hffffffff};
    rank_y = {~y[43], y[36:0]} ^ {6'd0, 32'hffffffff};
    // equal keys and two ended entries go to the lower stream
    settle = (rank_x == rank_y) & (x[43] | (x[36:32] == last_unit)) & (x[42:37] < y[42:37]);
    return (rank_x > rank_y) | settle;
  endfunction

  // equal codes short of the last unit need the keys
  function automatic logic ties(input logic [37:0] x, input logic [37:0] y, input logic [4:0] last_unit);
    return ~x[37] & ~y[37] & (x[36:0] == y[36:0]) & (x[36:32] != last_unit);
  endfunction

  function automatic node_t sentinel(input logic [5:0] stream, input logic [6:0] streams, input logic [4:0] last_unit);
    node_t entry;
    entry.slot   = 1'b0;
    entry.eor    = {1'b0, stream} >= streams;
    entry.stream = stream;
    entry.unit   = entry.eor ? 5'd0 : last_unit;
    entry.value  = 32'd0;
    entry.parity = ^{entry.eor, entry.stream, entry.unit};
    return entry;
  endfunction

  function automatic logic [5:0] lowest(input logic [63:0] bits);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (bits[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  phase_t phase;
  phase_t phase_next;

  // merge parameters and start
  logic [6:0]  streams;
  logic [4:0]  last_unit;
  logic [4:0]  start_last_unit;
  logic [6:0]  init_index;
  logic        init_below;
  logic [5:0]  init_stream;
  logic        init_read;
  logic        init_write;
  logic        init_capture;
  logic        init_bad;
  logic        node_init;

  // tree state
  node_t       level3 [8];
  node_t       level4 [4];
  node_t       level5 [2];
  node_t       level6;
  node_t       winner;
  logic [7:0]  select3;
  logic [3:0]  select4;
  logic [1:0]  select5;
  logic [63:0] started;
  node_t       path [3:6];
  logic [5:0]  stepping;

  // level 1 and 2 macros
  logic        t1_ce;
  logic        t1_we;
  logic [4:0]  t1_addr;
  node_t       t1_wdata;
  logic [45:0] t1_rdata;
  logic        t2_ce;
  logic        t2_we;
  logic [4:0]  t2_addr;
  node_t       t2_wdata;
  logic [45:0] t2_rdata;

  // read cycle
  logic        issue;
  logic        issue_now;
  logic        issue_early;
  logic [5:0]  early_stream;
  logic        same_stream;
  logic        stale;
  logic        forward_end;
  logic        next_slot;
  logic        fresh;

  // first compare cycle, levels 1 and 2 from the macros
  node_t       candidate;
  node_t       t1_read;
  node_t       t2_read;
  logic        candidate_ready;
  logic        read_error;
  logic        inject_read;
  logic        first_up_1;
  logic        first_tie_1;
  logic        first_up_2a;
  logic        first_tie_2a;
  logic        first_up_2b;
  logic        first_tie_2b;
  logic        first_up_2;
  logic        first_tie_2;
  logic        first_tie_3;
  logic        first_tie_3_1;
  node_t       journal_winner_1;
  node_t       journal_winner_2;

  // journal: the old level 1 and 2 nodes, restored after a late error
  node_t       candidate_q;
  node_t       journal_t1;
  node_t       journal_t2;
  logic        up_1_q;
  logic        up_2_q;
  logic        t1_due;
  logic        t2_due;
  logic        t1_written;
  logic        t2_written;

  // climb through the flop levels
  logic [2:0]  climb_level;
  logic [2:0]  climb_next;
  node_t       up;
  node_t       up_value;
  logic        up_load;
  node_t       loser [3:6];
  node_t       loser_value [3:6];
  logic [6:3]  loser_load;
  node_t       loser_next [3:6];

  // shared level compare
  logic [6:3]  climb_hot;
  logic [6:1]  tie_hot;
  node_t       level_node [2:6];
  node_t       climb_node;
  logic [37:0] level_code [2:6];
  logic [37:0] climb_above;
  node_t       beyond_node;
  logic [37:0] beyond_code;
  logic [37:0] past_code;
  node_t       engine_up;
  node_t       engine_node;
  logic        engine_wins;
  logic        engine_tie;
  node_t       engine_winner;
  node_t       engine_loser;
  logic [37:0] engine_above;
  logic        tie_ahead;
  logic        tie_ahead_next;
  logic [2:0]  beyond_tie;
  logic        beyond_flag;

  // tie compare and resolution
  node_t       contest_a;
  node_t       contest_b;
  node_t       contest_a_value;
  node_t       contest_b_value;
  node_t       request_a;
  node_t       request_b;
  logic        contest_load;
  logic        request_now;
  logic        request_held;
  logic        tie_result;
  logic [2:0]  tie_level;
  logic [2:0]  tie_level_next;
  logic [1:0]  wait_count;
  logic [1:0]  ahead_up;
  logic [1:0]  ahead_tie;
  node_t       resolve_winner;
  node_t       resolve_loser;
  logic [5:0]  resolve_stream;
  logic        resolve_slot;
  logic        next_up_flag;
  logic        next_tie_flag;
  node_t       next_node;
  node_t       next_up;
  node_t       next_loser;

  // step outcome
  logic        commit;
  node_t       winner_next;
  logic        abort;
  logic        fatal;
  logic        replaying;
  logic [2:0]  held_cause;
  logic [2:0]  abort_cause;
  logic        step_t1_we;
  node_t       step_t1_data;
  logic        step_t2_we;
  node_t       step_t2_data;

  // record address word and record
  logic [1:0]  word0_stage;
  logic        word0_capture;
  logic [43:0] record_addr;
  logic [17:0] records_left;
  logic        table_bad;
  logic [23:0] records_remaining;
  logic        record_push;
  logic        last_push;

  // commit writes and fetch
  logic [5:0]  commit_stream;
  logic        commit_started;
  logic        commit_settle;
  logic        word1_pending;
  logic        word0_pending;
  logic        fetch_pending;
  logic [17:0] left_next;
  logic [43:0] current_next;
  logic [16:0] low_next;
  logic        read_word1;
  logic        read_word0;
  logic        write_yield;
  logic        write_word1;
  logic        write_word0;
  logic        fetch_push;
  logic        fetch_due;
  logic        fetch_defer;
  logic        done_delay;

  // fetches that key fetch could not take at the commit
  logic [63:0] fetch_owed;
  logic [5:0]  owed_stream;
  logic        owed_want;
  logic        owed_read;
  logic        owed_capture;
  logic [5:0]  owed_capture_stream;
  logic        owed_settle;
  logic        owed_parity;
  logic        owed_bad;
  logic        owed_load;
  logic        owed_retried;
  logic        owed_failed;
  logic        owed_fixed;

  // injection
  logic        inject_spent;
  logic        inject_write;
  logic        inject_armed;

  assign stepping = winner.stream;

  // codes of the entries that are checked for ties: end of run, unit and value
  logic [37:0] candidate_code;
  logic [37:0] t1_code;
  logic [37:0] t2_code;
  logic [37:0] path3_code;
  logic [37:0] engine_up_code;
  logic [37:0] engine_node_code;
  logic [37:0] next_node_code;
  logic [37:0] contest_a_code;
  logic [37:0] contest_b_code;

  assign candidate_code   = {candidate.eor, candidate.unit, candidate.value};
  assign t1_code          = {t1_read.eor, t1_read.unit, t1_read.value};
  assign t2_code          = {t2_read.eor, t2_read.unit, t2_read.value};
  assign path3_code       = {path[3][44], path[3][37:1]};
  assign engine_up_code   = {engine_up.eor, engine_up.unit, engine_up.value};
  assign engine_node_code = {engine_node.eor, engine_node.unit, engine_node.value};
  assign next_node_code   = {next_node.eor, next_node.unit, next_node.value};
  assign contest_a_code   = {contest_a.eor, contest_a.unit, contest_a.value};
  assign contest_b_code   = {contest_b.eor, contest_b.unit, contest_b.value};


  // path nodes of the winner, selected by one-hot registers kept beside the winner
  always_comb begin
    path[3] = '0;
    path[4] = '0;
    path[5] = '0;
    for (int j = 0; j < 8; j++) begin
      path[3] = path[3] | (level3[j] & {46{select3[j]}});
    end
    for (int j = 0; j < 4; j++) begin
      path[4] = path[4] | (level4[j] & {46{select4[j]}});
    end
    for (int j = 0; j < 2; j++) begin
      path[5] = path[5] | (level5[j] & {46{select5[j]}});
    end
    path[6] = level6;
  end

  // merge start
  assign node_init       = merge_start & ~flush;
  assign start_last_unit = 5'(cfg_key_units - 6'd1);

  always_ff @(posedge clk) begin
    if (merge_start) begin
      streams   <= merge_streams;
      last_unit <= start_last_unit;
    end
  end

  // The next step reads in the cycle of the commit, from the new winner as it is decided, so that
  // a chain of ties at every level still fits its budget. If it cannot, it reads from the winner
  // register later.
  assign issue_now    = (phase == Ready) & fifo_room & (fresh | ~word1_pending);
  assign issue        = issue_now | issue_early;
  assign early_stream = winner_next.stream;

  // First compare cycle. The slot and the staleness of the word 1 read are taken from registers
  // here rather than at the read, which keeps them off the path from the new winner. A stream
  // that steps again right after its last key entered has end of run as its candidate, which is
  // taken without waiting for the queued write of its word 1.
  assign same_stream = stepping == commit_stream;
  assign stale       = word1_pending & same_stream;
  assign forward_end = stale & (left_next == 18'd0);
  assign next_slot   = ~cur_slot[stepping];

  assign candidate = {next_slot, st_rdata[37] | forward_end, stepping, st_rdata[36:32] & ~{5{forward_end}},
                      st_rdata[31:0] & ~{32{forward_end}}, (~st_rdata[63] | forward_end) ^ (^stepping) ^ next_slot};
  assign t1_read   = t1_rdata;
  assign t2_read   = t2_rdata;

  assign inject_read     = (phase == First) & (inj_target == InjectNodeRead) & ~inject_spent;
  assign candidate_ready = (st_rdata[38] & ~stale) | forward_end;

  assign read_error = (^t1_rdata) ^ inject_read | (^t2_rdata) | (^path[3]) | (^path[4]) | (^path[5]) | (^path[6]) | (^winner) | (^st_rdata);

  assign first_up_1   = goes_up(candidate[44:1], t1_read[44:1], last_unit);
  assign first_up_2a  = goes_up(candidate[44:1], t2_read[44:1], last_unit);
  assign first_up_2b  = goes_up(t1_read[44:1], t2_read[44:1], last_unit);
  assign first_tie_1  = ties(candidate_code, t1_code, last_unit);
  assign first_tie_2a = ties(candidate_code, t2_code, last_unit);
  assign first_tie_2b = ties(t1_code, t2_code, last_unit);
  assign first_up_2   = first_up_1 ? first_up_2a : first_up_2b;
  assign first_tie_2  = first_up_1 ? first_tie_2a : first_tie_2b;

  // tie at level 3 looked ahead for each entry that can come up
  assign first_tie_3_1 = first_up_1 ? ties(candidate_code, path3_code, last_unit) : ties(t1_code, path3_code, last_unit);
  assign first_tie_3   = first_up_2 ? first_tie_3_1 : ties(t2_code, path3_code, last_unit);

  // level 2 winner, taken from the journal in the next cycle
  assign journal_winner_1 = up_1_q ? candidate_q : journal_t1;
  assign journal_winner_2 = up_2_q ? journal_winner_1 : journal_t2;

  // Nodes by level, picked with one-hot copies of the level registers so that no level arithmetic
  // sits in front of the compare. Level 2 is the journal copy of the T2 node.
  always_comb begin
    level_node[2] = journal_t2;
    for (int k = 3; k <= 6; k++) begin
      level_node[k] = path[k];
    end
    for (int k = 2; k <= 6; k++) begin
      level_code[k] = {level_node[k][44], level_node[k][37:1]};
    end
    climb_node  = '0;
    climb_above = '0;
    next_node   = '0;
    beyond_node = '0;
    past_code   = '0;
    for (int k = 3; k <= 6; k++) begin
      climb_node = climb_node | (level_node[k] & {46{climb_hot[k]}});
    end
    for (int k = 3; k <= 5; k++) begin
      climb_above = climb_above | (level_code[k + 1] & {38{climb_hot[k]}});
    end
    for (int k = 1; k <= 5; k++) begin
      next_node = next_node | (level_node[k + 1] & {46{tie_hot[k]}});
    end
    for (int k = 1; k <= 4; k++) begin
      beyond_node = beyond_node | (level_node[k + 2] & {46{tie_hot[k]}});
    end
    for (int k = 1; k <= 3; k++) begin
      past_code = past_code | (level_code[k + 3] & {38{tie_hot[k]}});
    end
  end

  assign beyond_code = {beyond_node.eor, beyond_node.unit, beyond_node.value};

  // shared compare of the flop levels: climb, look ahead during a tie, or continue after it
  always_comb begin
    engine_up    = climb_hot[3] ? journal_winner_2 : up;
    engine_node  = climb_node;
    engine_above = climb_above;
    if (phase == Wait) begin
      if (tie_result) begin
        engine_up    = next_up;
        engine_node  = beyond_node;
        engine_above = past_code;
      end else begin
        engine_up    = wait_count[0] ? contest_b : contest_a;
        engine_node  = next_node;
        engine_above = beyond_code;
      end
    end
  end

  assign engine_wins   = goes_up(engine_up[44:1], engine_node[44:1], last_unit);
  assign engine_tie    = ties(engine_up_code, engine_node_code, last_unit);
  assign engine_winner = engine_wins ? engine_up : engine_node;
  assign engine_loser  = engine_wins ? engine_node : engine_up;

  // Ties of the flop levels are found one cycle ahead and requested from a flop, so the request
  // leaves early enough for the key store across the die.
  assign tie_ahead_next = engine_wins ? ties(engine_up_code, engine_above, last_unit) : ties(engine_node_code, engine_above, last_unit);

  // tie result; the decision of the level above was looked ahead for both outcomes
  assign tie_result     = tie_done;
  assign resolve_winner = tie_a_wins ? contest_a : contest_b;
  assign resolve_stream = tie_a_wins ? contest_b.stream : contest_a.stream;
  assign resolve_slot   = tie_a_wins ? contest_b.slot : contest_a.slot;
  assign resolve_loser  = {resolve_slot, 1'b0, resolve_stream, tie_loser_unit, tie_loser_value, ^{resolve_slot, resolve_stream, tie_loser_unit, tie_loser_value}};
  assign next_up_flag   = tie_a_wins ? ahead_up[0] : ahead_up[1];
  assign next_tie_flag  = tie_a_wins ? ahead_tie[0] : ahead_tie[1];

  assign beyond_flag = next_up_flag ? (tie_a_wins ? beyond_tie[0] : beyond_tie[1]) : beyond_tie[2];

  assign next_up    = next_up_flag ? resolve_winner : next_node;
  assign next_loser = next_up_flag ? next_node : resolve_winner;

  // Contestants of a request made in this cycle, from the climb or a tie result. They never come
  // from the first compare cycle, so the macro reads stay out of the request path.
  always_comb begin
    request_a = engine_up;
    request_b = engine_node;
    if (phase == Wait) begin
      request_a = next_tie_flag ? resolve_winner : next_up;
      request_b = next_tie_flag ? next_node : engine_node;
    end
  end

  // step control
  always_comb begin
    phase_next      = phase;
    climb_next      = climb_level;
    tie_level_next  = tie_level;
    up_load         = 1'b0;
    up_value        = engine_winner;
    loser_load      = '0;
    loser_value[3]  = engine_loser;
    loser_value[4]  = engine_loser;
    loser_value[5]  = engine_loser;
    loser_value[6]  = engine_loser;
    contest_load    = 1'b0;
    contest_a_value = request_a;
    contest_b_value = request_b;
    request_now     = 1'b0;
    commit          = 1'b0;
    winner_next     = engine_winner;
    issue_early     = 1'b0;
    abort           = 1'b0;
    abort_cause     = table_bad ? CauseTable : CauseKey;
    step_t1_we      = t1_due;
    step_t1_data    = up_1_q ? journal_t1 : candidate_q;
    step_t2_we      = t2_due;
    step_t2_data    = up_2_q ? journal_t2 : (up_1_q ? candidate_q : journal_t1);

    case (phase)
      Init: begin
        if (init_bad) begin
          phase_next = Failed;
        end else if (init_index == 7'd64) begin
          phase_next = Ready;
        end
      end

      Ready: begin
        if (issue_now) begin
          phase_next = First;
        end
      end

      First: begin
        // ties at levels 1 and 2 are requested in the next cycle from the contest registers
        contest_a_value = (first_up_1 | first_tie_1) ? candidate : t1_read;
        contest_b_value = first_tie_1 ? t1_read : t2_read;
        abort_cause     = (^st_rdata) & ~(^t1_rdata ^ inject_read) & ~(^t2_rdata) ? CauseTable : CauseNode;
        if (read_error) begin
          abort = 1'b1;
        end else if (!candidate_ready) begin
          // the codeword is not formed yet: read it again in the next cycle
          phase_next = Ready;
        end else if (first_tie_1) begin
          contest_load   = 1'b1;
          tie_level_next = 3'd1;
          phase_next     = Wait;
        end else if (first_tie_2) begin
          contest_load   = 1'b1;
          tie_level_next = 3'd2;
          phase_next     = Wait;
        end else begin
          climb_next = 3'd3;
          phase_next = Climb;
        end
      end

      Climb: begin
        if (table_bad) begin
          abort = 1'b1;
        end else if (tie_ahead) begin
          request_now    = 1'b1;
          contest_load   = 1'b1;
          tie_level_next = climb_level;
          phase_next     = Wait;
        end else begin
          loser_load[climb_level] = 1'b1;
          if (climb_level == 3'd6) begin
            commit      = 1'b1;
            issue_early = 1'b1;
          end else begin
            up_load    = 1'b1;
            climb_next = climb_level + 3'd1;
          end
        end
      end

      Wait: begin
        if (tie_result && (tie_error || table_bad)) begin
          abort = 1'b1;
        end else if (tie_result) begin
          // loser of the tied level with its new code
          if (tie_level == 3'd1) begin
            step_t1_we   = 1'b1;
            step_t1_data = resolve_loser;
          end else if (tie_level == 3'd2) begin
            step_t2_we   = 1'b1;
            step_t2_data = resolve_loser;
          end else begin
            loser_load[tie_level]  = 1'b1;
            loser_value[tie_level] = resolve_loser;
          end
          if (tie_level == 3'd6) begin
            commit      = 1'b1;
            winner_next = resolve_winner;
            issue_early = 1'b1;
          end else if (next_tie_flag) begin
            request_now    = 1'b1;
            contest_load   = 1'b1;
            tie_level_next = tie_level + 3'd1;
          end else begin
            // level above, decided by the look-ahead
            if (tie_level == 3'd1) begin
              step_t2_we   = 1'b1;
              step_t2_data = next_loser;
            end else begin
              loser_load[tie_level + 3'd1]  = 1'b1;
              loser_value[tie_level + 3'd1] = next_loser;
            end
            if (tie_level == 3'd5) begin
              commit      = 1'b1;
              winner_next = next_up;
              issue_early = 1'b1;
            end else if (beyond_flag) begin
              request_now    = 1'b1;
              contest_load   = 1'b1;
              tie_level_next = tie_level + 3'd2;
            end else begin
              loser_load[tie_level + 3'd2] = 1'b1;
              if (tie_level == 3'd4) begin
                commit      = 1'b1;
                issue_early = 1'b1;
              end else begin
                up_load    = 1'b1;
                climb_next = tie_level + 3'd3;
                phase_next = Climb;
              end
            end
          end
        end
      end

      Restore: begin
        phase_next = Ready;
      end

      default: begin
      end
    endcase

    // the read also goes out when the new winner ends the merge, and is then unused
    issue_early = issue_early & fifo_room;
    if (commit) begin
      if (winner_next.eor | last_push) begin
        phase_next = Done;
      end else if (issue_early) begin
        phase_next = First;
      end else begin
        phase_next = Ready;
      end
    end
    if (abort) begin
      if (replaying) begin
        phase_next = Failed;
      end else if (t1_written | t2_written) begin
        phase_next = Restore;
      end else begin
        phase_next = Ready;
      end
    end
    if (owed_failed) begin
      phase_next = Failed;
    end
    if (merge_start) begin
      phase_next = Init;
    end
    if (flush) begin
      phase_next = Idle;
    end
  end

  assign fatal = (abort & replaying) | ((phase == Init) & init_bad) | owed_failed;

  // Losers written at the commit. A commit never resolves level 3, and levels 4 and 5 only from
  // a tie result, so only the top takes a loser straight from the level compare.
  always_comb begin
    loser_next[3] = loser[3];
    loser_next[4] = (loser_load[4] && tie_level == 3'd4) ? resolve_loser : loser[4];
    loser_next[5] = loser[5];
    if (loser_load[5]) begin
      loser_next[5] = (tie_level == 3'd5) ? resolve_loser : next_loser;
    end
    loser_next[6] = loser_load[6] ? loser_value[6] : loser[6];
  end

  // level 1 and 2 macros
  // the parity flip is set up without the late enables, which only decide whether it fires
  assign inject_armed = (inj_target == InjectNodeWrite) & ~inject_spent & (phase != Restore);
  assign inject_write = t1_ce & t1_we & inject_armed;

  // write data does not depend on the read issue, which never meets a restore
  always_comb begin
    t1_wdata = step_t1_data;
    t2_wdata = step_t2_data;
    if (phase == Init) begin
      t1_wdata = sentinel({init_index[4:0], 1'b1}, streams, last_unit);
      t2_wdata = sentinel({init_index[3:0], 2'b10}, streams, last_unit);
    end else if (phase == Restore) begin
      t1_wdata = journal_t1;
      t2_wdata = journal_t2;
    end
  end

  // the read at a commit is selected last, because the new winner is known late
  assign t1_we = ~issue;
  assign t2_we = ~issue;

  always_comb begin
    t1_ce   = 1'b0;
    t1_addr = stepping[5:1];
    t2_ce   = 1'b0;
    t2_addr = {1'b0, stepping[5:2]};
    if (phase == Init) begin
      t1_ce   = init_index < 7'd32;
      t1_addr = init_index[4:0];
      t2_ce   = init_index < 7'd16;
      t2_addr = init_index[4:0];
    end else if (issue_now) begin
      t1_ce = 1'b1;
      t2_ce = 1'b1;
    end else if (phase == Restore) begin
      t1_ce = t1_written;
      t2_ce = t2_written;
    end else if (!flush) begin
      t1_ce = step_t1_we;
      t2_ce = step_t2_we;
    end
    if (issue_early) begin
      t1_ce   = 1'b1;
      t1_addr = early_stream[5:1];
      t2_ce   = 1'b1;
      t2_addr = {1'b0, early_stream[5:2]};
    end
  end

  cfc_sram_32x46 u_level1 (
      .clk  (clk),
      .ce   (t1_ce),
      .we   (t1_we),
      .addr (t1_addr),
      .wdata({t1_wdata[45:1], t1_wdata.parity ^ inject_armed}),
      .rdata(t1_rdata)
  );

  cfc_sram_32x46 u_level2 (
      .clk  (clk),
      .ce   (t2_ce),
      .we   (t2_we),
      .addr (t2_addr),
      .wdata(t2_wdata),
      .rdata(t2_rdata)
  );

  // Stream table port: step reads, then codeword writes, then commit writes, then owed reads. A
  // codeword write takes at most one of the three free cycles of a step, so the commit writes
  // are done before the next commit. When the same stream steps again, its commit writes go
  // first, because the step reads its word 0 three cycles after its word 1.
  assign init_stream = init_index[5:0];
  assign init_write  = (phase == Init) & init_below & ~loaded[init_stream];
  assign init_read   = (phase == Init) & init_below & loaded[init_stream];
  assign read_word1  = issue;
  assign read_word0  = word0_stage[1];
  assign write_yield = cw_valid & ~same_stream;
  assign write_word1 = word1_pending & ~write_yield & ~read_word1 & ~read_word0;
  assign write_word0 = word0_pending & ~commit_settle & ~word1_pending & ~write_yield & ~read_word1 & ~read_word0;

  // as for the tree macros, the read at a commit is selected last
  always_comb begin
    st_req  = read_word1 | read_word0 | (word1_pending & ~write_yield) | write_word0 | init_write | init_read | owed_want;
    st_we   = ~(read_word1 | read_word0 | init_read | owed_want);
    st_addr = {commit_stream, 1'b0};
    if (issue_now) begin
      st_addr = {stepping, 1'b1};
    end else if (read_word0) begin
      st_addr = {stepping, 1'b0};
    end else if (word1_pending & ~write_yield) begin
      st_addr = {commit_stream, 1'b1};
    end else if (owed_want) begin
      st_addr = {owed_stream, 1'b0};
    end else if (phase == Init) begin
      st_addr = {init_stream, init_write};
    end
    if (issue_early) begin
      st_addr = {early_stream, 1'b1};
    end
  end

  // Write data follows the pending writes only, so it does not wait for the read decision. The
  // output unit takes it whenever a write is due, since the tree then holds the port.
  assign st_write_due = ((word1_pending | (word0_pending & ~commit_settle)) & ~write_yield) | ((phase == Init) & init_below);

  always_comb begin
    st_wdata = {1'b0, left_next, current_next};
    if (phase == Init) begin
      // streams in the merge that were never loaded count as ended
      st_wdata = {24'd0, 1'b1, 1'b1, 37'd0};
    end else if (word1_pending) begin
      st_wdata = {24'd0, left_next == 18'd0, left_next == 18'd0, 37'd0};
    end
  end

  // step registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= Idle;
      init_index    <= 7'd0;
      init_below    <= 1'b0;
      climb_level   <= 3'd3;
      tie_level     <= 3'd1;
      climb_hot     <= 4'd1;
      tie_hot       <= 6'd1;
      wait_count    <= 2'd0;
      request_held  <= 1'b0;
      fresh         <= 1'b0;
      t1_due        <= 1'b0;
      t2_due        <= 1'b0;
      t1_written    <= 1'b0;
      t2_written    <= 1'b0;
      word0_stage   <= 2'd0;
      word0_capture <= 1'b0;
      table_bad     <= 1'b0;
      replaying     <= 1'b0;
      held_cause    <= CauseNode;
    end else begin
      phase         <= phase_next;
      climb_level   <= climb_next;
      tie_level     <= tie_level_next;
      climb_hot     <= 4'(1) << (climb_next - 3'd3);
      tie_hot       <= 6'(1) << (tie_level_next - 3'd1);
      t1_due        <= (phase == First) & (phase_next == Climb || (phase_next == Wait && tie_level_next == 3'd2));
      t2_due        <= (phase == First) & (phase_next == Climb);
      word0_capture <= read_word0 & ~flush;
      fresh         <= commit & (phase_next == Ready);

      // the start visits streams below N while init_below is set
      if (phase == Init) begin
        init_index <= init_index + 7'd1;
        init_below <= (init_index + 7'd1) < streams;
      end
      if (merge_start) begin
        init_index <= 7'd0;
        init_below <= 1'b1;
        replaying  <= 1'b0;
      end

      if (contest_load) begin
        wait_count   <= 2'd0;
        request_held <= request_now ? ~tie_ready : (phase == First);
      end else begin
        if (wait_count != 2'd2) begin
          wait_count <= wait_count + 2'd1;
        end
        if (tie_ready) begin
          request_held <= 1'b0;
        end
      end

      if (issue) begin
        t1_written <= 1'b0;
        t2_written <= 1'b0;
        table_bad  <= 1'b0;
      end else begin
        if (t1_ce & t1_we & (phase != Init) & (phase != Restore)) begin
          t1_written <= 1'b1;
        end
        if (t2_ce & t2_we & (phase != Init) & (phase != Restore)) begin
          t2_written <= 1'b1;
        end
        if (word0_capture & (^st_rdata)) begin
          table_bad <= 1'b1;
        end
      end

      // Word 0 is read only for a record or a table update. A stream that was not loaded leaves
      // its sentinel with end of run before it has started, and its word 0 can still hold random
      // data from power-up, which would fail the parity check.
      if (phase == First && !read_error && candidate_ready) begin
        word0_stage <= 2'b01;
      end else begin
        word0_stage <= {word0_stage[0] & (started[stepping] | ~candidate_q.eor), 1'b0};
      end

      if (abort) begin
        word0_stage <= 2'd0;
        replaying   <= 1'b1;
        if (!replaying) begin
          held_cause <= abort_cause;
        end
      end else if (commit) begin
        replaying <= 1'b0;
      end

      if (flush) begin
        request_held <= 1'b0;
        t1_due       <= 1'b0;
        t2_due       <= 1'b0;
        word0_stage  <= 2'd0;
      end
    end
  end

  // The checks below start only after the first reset has acted. The last
  // flops of the reset synchronizer have no reset, so from a random start
  // rst_n can read 1 for a few cycles while every other flop is random.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // the look-ahead of the level above takes the first two cycles of a wait
  always_ff @(posedge clk) begin
    if (checking && rst_n && phase == Wait && tie_result && tie_level != 3'd1 && tie_level != 3'd6) begin
      assert (wait_count == 2'd2);
    end
  end

  // a commit finds the writes and the fetch of the commit before it done
  always_ff @(posedge clk) begin
    if (checking && rst_n && commit) begin
      assert (!word1_pending && !word0_pending && !fetch_pending);
    end
  end

  // journal and first-cycle decisions
  logic journal_clk;

  cfc_clock_gate u_journal_gate (
      .clk    (clk),
      .enable (phase == First),
      .test_en(test_en),
      .gclk   (journal_clk)
  );

  always_ff @(posedge journal_clk) begin
    candidate_q <= candidate;
    journal_t1  <= t1_read;
    journal_t2  <= t2_read;
    up_1_q      <= first_up_1;
    up_2_q      <= first_up_2;
  end

  // tie contestants and the look-ahead of the level above
  logic contest_clk;

  cfc_clock_gate u_contest_gate (
      .clk    (clk),
      .enable (contest_load | (phase == First)),
      .test_en(test_en),
      .gclk   (contest_clk)
  );

  always_ff @(posedge contest_clk) begin
    contest_a <= contest_a_value;
    contest_b <= contest_b_value;
  end

  always_ff @(posedge clk) begin
    tie_ahead <= (phase == First) ? first_tie_3 : tie_ahead_next;
  end

  always_ff @(posedge clk) begin
    beyond_tie[0] <= ties(contest_a_code, engine_above, last_unit);
    beyond_tie[1] <= ties(contest_b_code, engine_above, last_unit);
    beyond_tie[2] <= ties(next_node_code, engine_above, last_unit);
  end

  always_ff @(posedge clk) begin
    if (phase == First) begin
      ahead_up  <= {first_up_2b, first_up_2a};
      ahead_tie <= {first_tie_2b, first_tie_2a};
    end else if (phase == Wait && !tie_result && wait_count != 2'd2 && tie_level != 3'd1 && tie_level != 3'd6) begin
      ahead_up[wait_count[0]]  <= engine_wins;
      ahead_tie[wait_count[0]] <= engine_tie;
    end
  end

  // entry going up
  logic up_clk;

  cfc_clock_gate u_up_gate (
      .clk    (clk),
      .enable (up_load),
      .test_en(test_en),
      .gclk   (up_clk)
  );

  always_ff @(posedge up_clk) begin
    up <= up_value;
  end

  // losers of the flop levels, written into the nodes at the commit
  for (genvar k = 3; k <= 6; k++) begin : g_loser
    logic  loser_clk;
    node_t held;

    cfc_clock_gate u_loser_gate (
        .clk    (clk),
        .enable (loser_load[k]),
        .test_en(test_en),
        .gclk   (loser_clk)
    );

    always_ff @(posedge loser_clk) begin
      held <= loser_value[k];
    end

    assign loser[k] = held;
  end

  // flop levels
  for (genvar j = 0; j < 8; j++) begin : g_level3
    logic  node_clk;
    node_t node;

    cfc_clock_gate u_node_gate (
        .clk    (clk),
        .enable (node_init | (commit & select3[j])),
        .test_en(test_en),
        .gclk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node <= node_init ? sentinel(6'((2 * j + 1) * 4), merge_streams, start_last_unit) : loser_next[3];
    end

    assign level3[j] = node;
  end

  for (genvar j = 0; j < 4; j++) begin : g_level4
    logic  node_clk;
    node_t node;

    cfc_clock_gate u_node_gate (
        .clk    (clk),
        .enable (node_init | (commit & select4[j])),
        .test_en(test_en),
        .gclk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node <= node_init ? sentinel(6'((2 * j + 1) * 8), merge_streams, start_last_unit) : loser_next[4];
    end

    assign level4[j] = node;
  end

  for (genvar j = 0; j < 2; j++) begin : g_level5
    logic  node_clk;
    node_t node;

    cfc_clock_gate u_node_gate (
        .clk    (clk),
        .enable (node_init | (commit & select5[j])),
        .test_en(test_en),
        .gclk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node <= node_init ? sentinel(6'((2 * j + 1) * 16), merge_streams, start_last_unit) : loser_next[5];
    end

    assign level5[j] = node;
  end

  logic  root_clk;
  node_t winner_start;

  cfc_clock_gate u_root_gate (
      .clk    (clk),
      .enable (node_init | commit),
      .test_en(test_en),
      .gclk   (root_clk)
  );

  assign winner_start = sentinel(6'd0, merge_streams, start_last_unit);

  always_ff @(posedge root_clk) begin
    level6  <= node_init ? sentinel(6'd32, merge_streams, start_last_unit) : loser_next[6];
    winner  <= node_init ? winner_start : winner_next;
    select3 <= node_init ? 8'd1 : 8'(1) << winner_next.stream[5:3];
    select4 <= node_init ? 4'd1 : 4'(1) << winner_next.stream[5:4];
    select5 <= node_init ? 2'd1 : 2'(1) << winner_next.stream[5];
  end

  // record address word, read two cycles after the first compare
  always_ff @(posedge clk) begin
    if (word0_capture) begin
      record_addr  <= st_rdata[43:0];
      records_left <= st_rdata[61:44];
    end
  end

  assign record_push = commit & started[stepping] & ~flush;

  // The last flag and the end of the merge come from the record count, because the sentinel of a
  // stream that never started ties with zero keys and would win a step after the last record.
  assign last_push = started[stepping] & (records_remaining == 24'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_capture      <= 1'b0;
      init_bad          <= 1'b0;
      records_remaining <= 24'd0;
    end else begin
      init_capture <= init_read & ~flush;
      if (init_capture) begin
        records_remaining <= records_remaining + {6'd0, st_rdata[61:44]};
        init_bad          <= init_bad | (^st_rdata);
      end
      if (record_push) begin
        records_remaining <= records_remaining - 24'd1;
      end
      if (merge_start) begin
        init_bad          <= 1'b0;
        records_remaining <= 24'd0;
      end
    end
  end

  assign fifo_push    = record_push;
  assign fifo_payload = {24'd0, records_remaining == 24'd1, stepping, winner.unit, winner.value, record_addr};

  // commit: started flags, key slots, table update and fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_slot      <= 64'd0;
      started       <= 64'd0;
      word1_pending <= 1'b0;
      word0_pending <= 1'b0;
      fetch_pending <= 1'b0;
      commit_settle <= 1'b0;
      fr_tree_valid <= 1'b0;
      done_delay    <= 1'b0;
      tree_done     <= 1'b0;
    end else begin
      commit_settle <= commit;
      done_delay    <= commit & (winner_next.eor | last_push) & ~flush;
      tree_done     <= done_delay & ~flush;
      if (write_word1) begin
        word1_pending <= 1'b0;
      end
      if (write_word0) begin
        word0_pending <= 1'b0;
      end
      if (fetch_push | fetch_defer) begin
        fetch_pending <= 1'b0;
      end
      if (fetch_push | owed_load) begin
        fr_tree_valid <= 1'b1;
      end else if (fr_tree_ready) begin
        fr_tree_valid <= 1'b0;
      end
      if (commit) begin
        started[stepping] <= 1'b1;
        if (!candidate_q.eor) begin
          cur_slot[stepping] <= ~cur_slot[stepping];
          word1_pending      <= 1'b1;
          word0_pending      <= 1'b1;
          fetch_pending      <= records_left != 18'd1;
        end
      end
      if (node_init) begin
        started <= 64'd0;
      end
      if (flush | node_init) begin
        word1_pending <= 1'b0;
        word0_pending <= 1'b0;
        fetch_pending <= 1'b0;
        fr_tree_valid <= 1'b0;
        done_delay    <= 1'b0;
        tree_done     <= 1'b0;
      end
    end
  end

  // The fetch goes to key fetch at once when it can take it. Otherwise the stream is marked
  // owed, and its address is read back from word 0 in a port cycle that no step and no codeword
  // write needs, so a full request table never holds up a step. The word read back goes into
  // the request register and is checked and advanced by the stride in the cycle after.
  assign fetch_due   = fetch_pending & ~word1_pending;
  assign fetch_defer = fetch_due & (fr_tree_valid | owed_capture | owed_settle | (|fetch_owed));
  assign fetch_push  = fetch_due & ~fetch_defer;

  // a bad word is read again before any other owed stream
  assign owed_stream = owed_retried ? owed_capture_stream : lowest(fetch_owed);
  assign owed_want   = (|fetch_owed) & ~fr_tree_valid & ~owed_capture & ~owed_settle & ~word1_pending
                     & ~word0_pending & ~cw_valid & ~read_word0 & ~flush;
  assign owed_read   = owed_want & ~read_word1;

  assign owed_bad    = owed_settle & owed_parity;
  assign owed_load   = owed_settle & ~owed_parity;
  assign owed_failed = owed_bad & owed_retried;
  assign owed_fixed  = owed_load & owed_retried;

  always_ff @(posedge clk) begin
    if (owed_capture) begin
      owed_parity <= ^st_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_owed   <= 64'd0;
      owed_capture <= 1'b0;
      owed_settle  <= 1'b0;
      owed_retried <= 1'b0;
    end else begin
      owed_capture <= owed_read;
      owed_settle  <= owed_capture;
      if (fetch_defer) begin
        fetch_owed[commit_stream] <= 1'b1;
      end
      if (owed_load) begin
        fetch_owed[owed_capture_stream] <= 1'b0;
        owed_retried                    <= 1'b0;
      end else if (owed_bad) begin
        owed_retried <= 1'b1;
      end
      if (flush | node_init) begin
        fetch_owed   <= 64'd0;
        owed_capture <= 1'b0;
        owed_settle  <= 1'b0;
        owed_retried <= 1'b0;
      end
    end
  end

  // The next record's address and count settle one cycle after the commit. The low half of the
  // address is added at the commit and its carry enters the upper half a cycle later, which
  // spreads the 44-bit add over the two cycles before word 0 is written.
  always_ff @(posedge clk) begin
    if (commit) begin
      commit_stream  <= stepping;
      commit_started <= started[stepping];
      left_next      <= records_left - 18'd1;
      low_next       <= {1'b0, record_addr[15:0]} + {1'b0, cfg_stride};
    end
    if (commit_settle) begin
      current_next <= commit_started ? {low_next[16] ? record_addr[43:16] + 28'd1 : record_addr[43:16], low_next[15:0]} : record_addr;
    end
    if (owed_read) begin
      owed_capture_stream <= owed_stream;
    end
    if (fetch_push | owed_load) begin
      fr_tree_stream <= owed_settle ? owed_capture_stream : commit_stream;
    end
    if (fetch_push | owed_capture | owed_load) begin
      fr_tree_addr <= owed_capture ? st_rdata[43:0] : ((owed_settle ? fr_tree_addr : current_next) + {28'd0, cfg_stride});
    end
  end

  // The node above a tied level does not change during the wait, so its fields are registered
  // there and a request that follows the tie result does not pass the node select on its way to
  // the key store. A result comes three cycles after its request at the earliest.
  logic [5:0] above_stream;
  logic       above_slot;
  logic [4:0] above_unit;

  always_ff @(posedge clk) begin
    above_stream <= next_node.stream;
    above_slot   <= next_node.slot;
    above_unit   <= next_node.unit;
  end

  // tie request: from the contest registers, the climb or the tie result
  always_comb begin
    tie_stream_a = request_a.stream;
    tie_stream_b = request_b.stream;
    tie_unit     = request_a.unit;
    tie_slot_a   = request_a.slot;
    tie_slot_b   = request_b.slot;
    if (request_held) begin
      tie_stream_a = contest_a.stream;
      tie_stream_b = contest_b.stream;
      tie_unit     = contest_a.unit;
      tie_slot_a   = contest_a.slot;
      tie_slot_b   = contest_b.slot;
    end else if (phase == Wait && !(next_tie_flag || next_up_flag)) begin
      tie_stream_a = above_stream;
      tie_unit     = above_unit;
      tie_slot_a   = above_slot;
    end
  end

  assign tie_valid  = request_now | (request_held & (phase == Wait));

  // injection and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_spent <= 1'b0;
      inj_fired    <= 1'b0;
      err_corr     <= 1'b0;
      err_fatal    <= 1'b0;
      err_cause    <= CauseNode;
      err_stream   <= 6'd0;
    end else begin
      inj_fired    <= inject_read | inject_write;
      inject_spent <= inject_read | inject_write;
      err_corr  <= ((commit & replaying) | owed_fixed) & ~flush;
      err_fatal <= fatal & ~flush;
      if (owed_failed) begin
        err_cause  <= CauseTable;
        err_stream <= owed_capture_stream;
      end else if (fatal) begin
        err_cause  <= (phase == Init) ? CauseTable : abort_cause;
        err_stream <= (phase == Init) ? init_stream : stepping;
      end else if (commit & replaying) begin
        err_cause  <= held_cause;
        err_stream <= stepping;
      end else if (owed_fixed) begin
        err_cause  <= CauseTable;
        err_stream <= owed_capture_stream;
      end
    end
  end

endmodule
