module cfc_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        iss_valid,
    output logic        iss_ready,
    input  logic [1:0]  iss_op,
    input  logic [5:0]  iss_stream,
    input  logic [43:0] iss_addr,
    input  logic [17:0] iss_count,
    input  logic        iss_par,
    output logic        iss_done,
    output logic [1:0]  iss_status,
    output logic        iss_mchk,

    output logic        busy,
    output logic        merging,
    output logic        flush,
    output logic [63:0] loaded,
    output logic        merge_start,
    output logic [6:0]  merge_streams,
    input  logic        tree_done,
    input  logic        fetch_idle,
    input  logic        fifo_empty,

    output logic        ld_valid,
    input  logic        ld_ready,
    output logic [5:0]  ld_stream,
    output logic [43:0] ld_addr,
    output logic [17:0] ld_count,

    output logic        fr_load_valid,
    input  logic        fr_load_ready,
    output logic [5:0]  fr_load_stream,
    output logic [43:0] fr_load_addr,

    input  logic        tree_err_corr,
    input  logic        tree_err_fatal,
    input  logic [2:0]  tree_err_cause,
    input  logic [5:0]  tree_err_stream,
    input  logic        fetch_err_corr,
    input  logic        fetch_err_fatal,
    input  logic [5:0]  fetch_err_stream,
    input  logic        compare_err_corr,
    input  logic        compare_err_fatal,
    input  logic [5:0]  compare_err_stream,
    input  logic        output_err_corr,
    input  logic        output_err_fatal,

    output logic        log_valid,
    output logic        log_fatal,
    output logic [2:0]  log_cause,
    output logic [5:0]  log_stream,
    output logic [2:0]  log_corrected
);

  localparam logic [1:0] OpLoad  = 2'd0;
  localparam logic [1:0] OpMerge = 2'd1;
  localparam logic [1:0] OpAbort = 2'd2;

  localparam logic [1:0] StatusOk       = 2'd0;
  localparam logic [1:0] StatusAborted  = 2'd1;
  localparam logic [1:0] StatusMchk     = 2'd2;
  localparam logic [1:0] StatusRejected = 2'd3;

  typedef enum logic [2:0] {
    Idle,
    LoadTable,
    LoadFetch,
    Merge,
    MergeEnd,
    Drain
  } state_t;

  state_t state;
  state_t state_next;

  // captured operation
  logic        command_valid;
  logic        command_valid_next;
  logic [1:0]  command_op;
  logic [5:0]  command_stream;
  logic [43:0] command_addr;
  logic [17:0] command_count;
  logic        command_par;
  logic        accept;
  logic        decode;
  logic        command_good;

  // completion
  logic        done_next;
  logic [1:0]  status_next;
  logic        drain_done;
  logic [1:0]  drain_status;
  logic        drain_mchk;
  logic        drain_merge;
  logic [1:0]  drain_cycles;
  logic        drain_exit;
  logic        enter_drain;
  logic        enter_drain_done;
  logic [1:0]  enter_drain_status;
  logic        any_fatal;
  logic        set_loaded;
  logic        merge_go;

  assign accept = iss_valid & iss_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      command_op     <= iss_op;
      command_stream <= iss_stream;
      command_addr   <= iss_addr;
      command_count  <= iss_count;
      command_par    <= iss_par;
    end
  end

  assign ld_valid       = state == LoadTable;
  assign ld_stream      = command_stream;
  assign ld_addr        = command_addr;
  assign ld_count       = command_count;
  assign fr_load_valid  = state == LoadFetch;
  assign fr_load_stream = command_stream;
  assign fr_load_addr   = command_addr;

  assign any_fatal    = tree_err_fatal | fetch_err_fatal | compare_err_fatal | output_err_fatal;
  assign command_good = ~^{command_op, command_stream, command_addr, command_count, command_par};

  // operations are decoded only where iss_ready can be high, never in the cycle of a machine check
  assign decode     = command_valid & ~any_fatal & (state == Idle || state == Merge || state == MergeEnd);
  assign drain_exit = (state == Drain) & drain_cycles[1] & fetch_idle & fifo_empty;

  always_comb begin
    state_next         = state;
    done_next          = 1'b0;
    status_next        = StatusOk;
    enter_drain        = 1'b0;
    enter_drain_done   = 1'b0;
    enter_drain_status = StatusOk;
    set_loaded         = 1'b0;
    merge_go           = 1'b0;
    case (state)
      Idle: begin
        if (any_fatal) begin
          enter_drain = 1'b1;
        end else if (decode) begin
          if (!command_good || command_op == 2'd3) begin
            done_next   = 1'b1;
            status_next = StatusRejected;
          end else if (command_op == OpLoad) begin
            if (loaded[command_stream]) begin
              done_next   = 1'b1;
              status_next = StatusRejected;
            end else begin
              set_loaded = 1'b1;
              state_next = LoadTable;
            end
          end else if (command_op == OpMerge) begin
            merge_go   = 1'b1;
            state_next = Merge;
          end else begin
            enter_drain      = 1'b1;
            enter_drain_done = 1'b1;
          end
        end
      end
      // A machine check completes a LOAD at once, since its stream is dropped, and the drain
      // raises flush in the cycle of the pulse so that no queued fetch is issued after it.
      LoadTable: begin
        if (any_fatal) begin
          done_next   = 1'b1;
          enter_drain = 1'b1;
        end else if (ld_ready) begin
          if (command_count != 18'd0) begin
            state_next = LoadFetch;
          end else begin
            done_next  = 1'b1;
            state_next = Idle;
          end
        end
      end
      LoadFetch: begin
        if (any_fatal) begin
          done_next   = 1'b1;
          enter_drain = 1'b1;
        end else if (fr_load_ready) begin
          done_next  = 1'b1;
          state_next = Idle;
        end
      end
      Merge, MergeEnd: begin
        if (any_fatal) begin
          enter_drain        = 1'b1;
          enter_drain_done   = 1'b1;
          enter_drain_status = StatusMchk;
        end else if (decode && command_good && command_op == OpAbort) begin
          enter_drain        = 1'b1;
          enter_drain_done   = 1'b1;
          enter_drain_status = StatusAborted;
        end else begin
          if (decode) begin
            done_next   = 1'b1;
            status_next = StatusRejected;
          end
          if (state == Merge && tree_done) begin
            state_next = MergeEnd;
          end
          if (state == MergeEnd && fifo_empty) begin
            enter_drain      = 1'b1;
            enter_drain_done = 1'b1;
          end
        end
      end
      Drain: begin
        if (drain_exit) begin
          done_next   = drain_done;
          status_next = drain_status;
          state_next  = Idle;
        end
      end
      default: begin
        state_next = Idle;
      end
    endcase
    if (enter_drain) begin
      state_next = Drain;
    end
  end

  assign command_valid_next = accept | (command_valid & ~decode);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= Idle;
      command_valid <= 1'b0;
      iss_ready     <= 1'b0;
      iss_done      <= 1'b0;
      iss_status    <= StatusOk;
      iss_mchk      <= 1'b0;
      loaded        <= 64'd0;
      merge_start   <= 1'b0;
      merge_streams <= 7'd1;
      merging       <= 1'b0;
      busy          <= 1'b0;
      flush         <= 1'b0;
      drain_done    <= 1'b0;
      drain_status  <= StatusOk;
      drain_mchk    <= 1'b0;
      drain_merge   <= 1'b0;
      drain_cycles  <= 2'd0;
    end else begin
      state         <= state_next;
      command_valid <= command_valid_next;
      iss_ready     <= ~command_valid_next & (state_next == Idle || state_next == Merge || state_next == MergeEnd);
      iss_done      <= done_next;
      iss_status    <= status_next;
      iss_mchk      <= any_fatal & ~((state == Drain) & drain_mchk);
      merge_start   <= merge_go;
      flush         <= state_next == Drain;
      busy          <= (state_next != Idle) | (|loaded) | set_loaded;
      merging       <= (state_next == Merge) | (state_next == MergeEnd) | ((state_next == Drain) & ((state == Drain) ? drain_merge : (state == Merge || state == MergeEnd)));
      if (merge_go) begin
        merge_streams <= {1'b0, command_stream} + 7'd1;
      end
      if (set_loaded) begin
        loaded[command_stream] <= 1'b1;
      end
      if (drain_exit) begin
        loaded <= 64'd0;
      end
      if (state != Drain && enter_drain) begin
        drain_done   <= enter_drain_done;
        drain_status <= enter_drain_status;
        drain_mchk   <= any_fatal;
        drain_merge  <= state == Merge || state == MergeEnd;
      end else if (state == Drain && any_fatal) begin
        drain_mchk <= 1'b1;
      end
      if (state == Drain) begin
        if (!drain_cycles[1]) begin
          drain_cycles <= drain_cycles + 2'd1;
        end
      end else begin
        drain_cycles <= 2'd0;
      end
    end
  end

  // error log: one held event per source, granted in source order
  logic [3:0] event_corr;
  logic [3:0] event_fatal;
  logic [2:0] event_cause  [4];
  logic [5:0] event_stream [4];
  logic [3:0] held_valid;
  logic [3:0] held_fatal;
  logic [2:0] held_cause   [4];
  logic [5:0] held_stream  [4];
  logic [3:0] grant;

  assign event_corr  = {output_err_corr, compare_err_corr, fetch_err_corr, tree_err_corr};
  assign event_fatal = {output_err_fatal, compare_err_fatal, fetch_err_fatal, tree_err_fatal};

  assign event_cause[0]  = tree_err_cause;
  assign event_cause[1]  = 3'd1;
  assign event_cause[2]  = 3'd4;
  assign event_cause[3]  = 3'd5;
  assign event_stream[0] = tree_err_stream;
  assign event_stream[1] = fetch_err_stream;
  assign event_stream[2] = compare_err_stream;
  assign event_stream[3] = 6'd0;

  assign grant = held_valid & ~(held_valid - 4'd1);

  // corrected events are counted as they arrive
  // A newer event of a source whose held event is still waiting is not
  // logged, so a count taken from the log would miss it.
  logic [3:0] corrected_now;

  assign corrected_now = event_corr & ~event_fatal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_corrected <= 3'd0;
    end else begin
      log_corrected <= 3'(corrected_now[0]) + 3'(corrected_now[1]) + 3'(corrected_now[2]) + 3'(corrected_now[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 4'd0;
      held_fatal <= 4'd0;
      log_valid  <= 1'b0;
    end else begin
      log_valid <= |held_valid;
      for (int i = 0; i < 4; i++) begin
        if ((event_corr[i] | event_fatal[i]) && !(held_valid[i] && !grant[i] && (held_fatal[i] || !event_fatal[i]))) begin
          held_valid[i] <= 1'b1;
          held_fatal[i] <= event_fatal[i];
        end else if (grant[i]) begin
          held_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if ((event_corr[i] | event_fatal[i]) && !(held_valid[i] && !grant[i] && (held_fatal[i] || !event_fatal[i]))) begin
        held_cause[i]  <= event_cause[i];
        held_stream[i] <= event_stream[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        log_fatal  <= held_fatal[i];
        log_cause  <= held_cause[i];
        log_stream <= held_stream[i];
      end
    end
  end

endmodule
