module cfc_tb;

  import cfc_tb_pkg::*;

  // L2 latency of the workload and presorted runs, from a request to its
  // first beat, in nest cycles
  localparam int WORKLOAD_L2_LATENCY = 20;

  // fetch round trip of a stream that wins again, less the L2 latency, for a
  // key of one 64-byte window decided in its first chunk. A build with one
  // key-store bank writes the window in two cycles, which costs two more.
  localparam int PRESORTED_FETCH_CYCLES = 21;
  localparam int PRESORTED_ONE_BANK_CYCLES = 2;

  // AHB answers to a nest reset at the nominal clocks, in clk_fab cycles:
  // ERROR from ERROR_FROM cycles after rst_nest_n falls until ERROR_UNTIL
  // cycles after it rises, normal service from SERVED_FROM cycles after it
  // rises
  localparam int NEST_RESET_ERROR_FROM = 4;
  localparam int NEST_RESET_ERROR_UNTIL = 12;
  localparam int NEST_RESET_SERVED_FROM = 16;

  // fabric clock of the slow-fabric phases, 100 MHz
  localparam int SLOW_FAB_PERIOD_PS = 10000;

  // sweeps around the spending of an injection and a machine check, in nest
  // cycles. The number of write wait states is not fixed, so the injection
  // sweeps leave room for a few more of them.
  localparam int ERRINJ_WRITE_AFTER = 5;
  localparam int ERRINJ_SWEEP_FIRST = 6;
  localparam int ERRINJ_SWEEP_LAST = 30;
  localparam int ERRLOG_SWEEP_FIRST = 2;
  localparam int ERRLOG_SWEEP_LAST = 12;

  // clocks and resets
  real    period_ns = 1.111;
  int     nest_period_ps = 1111;
  int     fab_period_ps = 3336;
  logic   clk_nest = 1'b0;
  logic   clk_fab = 1'b0;
  logic   rst_nest_n = 1'b0;
  logic   rst_fab_n = 1'b0;

  longint ncycle = 0;
  longint fcycle = 0;
  longint nest_fall_cycle = 0;
  longint nest_rise_cycle = -1;
  longint fab_fall_cycle = 0;
  longint fab_rise_cycle = -1;
  realtime nest_fall_time = 0;
  realtime nest_rise_time = -1;
  bit     nest_reset_applied = 0;
  bit     fab_reset_applied = 0;

  // ports
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  logic         l2_req_valid;
  logic         l2_req_ready = 1'b0;
  logic [37:0]  l2_req_line;
  logic [1:0]   l2_req_count;
  logic [5:0]   l2_req_tag;
  logic         l2_rsp_valid = 1'b0;
  logic         l2_rsp_ready;
  logic [511:0] l2_rsp_data = '0;
  logic [63:0]  l2_rsp_par = '0;
  logic [5:0]   l2_rsp_tag = '0;

  logic         iss_valid = 1'b0;
  logic         iss_ready;
  logic [1:0]   iss_op = '0;
  logic [5:0]   iss_stream = '0;
  logic [43:0]  iss_addr = '0;
  logic [17:0]  iss_count = '0;
  logic         iss_par = 1'b0;
  logic         iss_done;
  logic [1:0]   iss_status;
  logic         iss_mchk;

  logic         sq_valid;
  logic         sq_ready = 1'b0;
  logic [127:0] sq_data;
  logic [15:0]  sq_par;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  cfc dut (
      .clk_nest     (clk_nest),
      .clk_fab      (clk_fab),
      .rst_nest_n   (rst_nest_n),
      .rst_fab_n    (rst_fab_n),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .l2_req_valid (l2_req_valid),
      .l2_req_ready (l2_req_ready),
      .l2_req_line  (l2_req_line),
      .l2_req_count (l2_req_count),
      .l2_req_tag   (l2_req_tag),
      .l2_rsp_valid (l2_rsp_valid),
      .l2_rsp_ready (l2_rsp_ready),
      .l2_rsp_data  (l2_rsp_data),
      .l2_rsp_par   (l2_rsp_par),
      .l2_rsp_tag   (l2_rsp_tag),
      .iss_valid    (iss_valid),
      .iss_ready    (iss_ready),
      .iss_op       (iss_op),
      .iss_stream   (iss_stream),
      .iss_addr     (iss_addr),
      .iss_count    (iss_count),
      .iss_par      (iss_par),
      .iss_done     (iss_done),
      .iss_status   (iss_status),
      .iss_mchk     (iss_mchk),
      .sq_valid     (sq_valid),
      .sq_ready     (sq_ready),
      .sq_data      (sq_data),
      .sq_par       (sq_par),
      .ahb_hsel     (ahb_hsel),
      .ahb_haddr    (ahb_haddr),
      .ahb_htrans   (ahb_htrans),
      .ahb_hwrite   (ahb_hwrite),
      .ahb_hsize    (ahb_hsize),
      .ahb_hwdata   (ahb_hwdata),
      .ahb_hready   (ahb_hready),
      .ahb_hrdata   (ahb_hrdata),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp    (ahb_hresp)
  );

  cfc_tb_ahb u_ahb (
      .clk      (clk_fab),
      .rst_n    (rst_fab_n),
      .hsel     (ahb_hsel),
      .haddr    (ahb_haddr),
      .htrans   (ahb_htrans),
      .hwrite   (ahb_hwrite),
      .hsize    (ahb_hsize),
      .hwdata   (ahb_hwdata),
      .hrdata   (ahb_hrdata),
      .hreadyout(ahb_hreadyout),
      .hresp    (ahb_hresp)
  );

  // run state
  string      test_name = "workload";
  int         max_key_bytes = 128;
  int         seed = 1;
  longint     watchdog_cycles = 100000;
  logic [63:0] random_l2 = 64'h2;
  logic [63:0] random_sq = 64'h3;

  longint       merge_cycle = 0;

  // streams, memory and the expected merge
  merge_model m;

  // completions
  bit      merge_open = 0;
  int      merge_expect = -1;
  bit      merge_finished = 0;
  int      merge_status = -1;
  longint  merge_done_cycle = 0;
  int      simple_expect = -1;
  int      simple_op = -1;
  bit      mchk_allowed = 0;
  int      mchk_count = 0;
  int      mchk_before_merge = 0;
  bit      stop_strict = 0;
  longint  stop_cycle = 0;
  bit      merge_stopped = 0;
  longint  unload_cycle = -1;
  longint  taken_cycle = -1;
  longint  mchk_cycle_last = -1;

  // the cycle in which the store queue took the last record of a merge, and
  // an ABORT taken in the cycle after it, which completes after the merge
  bit      end_watch = 0;
  longint  end_last_cycle = -1;
  bit      end_reported = 0;
  bit      simple_after_merge = 0;

  // no L2 request may be presented after a machine check with no merge
  bit      quiet_after_mchk = 0;
  int      quiet_mchk_base = 0;
  longint  quiet_reported = -1;

  // store-queue sink: 0 ready, 1 random, 2 held low
  int      sq_mode = 0;
  int      sq_ready_percent = 50;
  longint  sq_present_since = 0;
  bit      sq_was_valid = 0;
  bit      sq_was_taken = 0;
  logic [127:0] sq_was_data = '0;

  // L2 model
  typedef struct {
    int          tag;
    logic [43:0] address;
    logic [37:0] line;
    int          count;
    longint      due;
    bit          corrupt;
    int          record;
  } l2_request_t;

  l2_request_t l2_pending [$];
  l2_request_t l2_current;
  bit          l2_active = 0;
  int          l2_beat = 0;
  bit          l2_offered = 0;
  int          l2_latency = WORKLOAD_L2_LATENCY;
  int          l2_ready_percent = 100;
  bit          l2_shuffle = 0;
  int          l2_gap_percent = 0;
  int          l2_corrupted_total = 0;
  logic [63:0] l2_held = '0;
  int          l2_finished [$];
  longint      l2_req_present_since = 0;
  bit          l2_req_was_valid = 0;
  bit          l2_req_was_taken = 0;
  logic [45:0] l2_req_was = '0;
  bit          nest_reset_seen = 0;

  // errors and verdict

  function automatic void error(string message);
    m.report(message, ncycle);
  endfunction

  task automatic finish_run();
    if (m.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, m.errors);
    end
    $finish;
  endtask

  always @(posedge clk_nest) begin
    ncycle <= ncycle + 1;
    if (ncycle > watchdog_cycles) begin
      $display("ERROR at %0t ps: watchdog, the run took over %0d nest cycles", $time, watchdog_cycles);
      $display("BENCH FAIL test=%s: watchdog", test_name);
      $finish;
    end
  end

  always @(posedge clk_fab) begin
    fcycle <= fcycle + 1;
  end

  // the fabric period is three nest periods and 3 ps, so the phase between
  // the clocks drifts through every value during a run
  initial begin
    int start_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    nest_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    fab_period_ps = 3 * nest_period_ps + 3;
    start_ps = (seed * 379) % fab_period_ps;
    fork
      forever begin
        #((nest_period_ps - nest_period_ps / 2) * 1ps) clk_nest = 1'b1;
        #((nest_period_ps / 2) * 1ps) clk_nest = 1'b0;
      end
      begin
        #(start_ps * 1ps);
        forever begin
          #((fab_period_ps - fab_period_ps / 2) * 1ps) clk_fab = 1'b1;
          #((fab_period_ps / 2) * 1ps) clk_fab = 1'b0;
        end
      end
    join
  end

  // random numbers

  function automatic int pick(ref logic [63:0] state, input int range);
    logic [31:0] value;
    value = random_next(state);
    return int'(value % range);
  endfunction

  // waits

  task automatic nest_cycles(int count);
    repeat (count) @(posedge clk_nest);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // resets change a quarter period after a rising edge, away from both edges

  task automatic nest_reset_on();
    @(posedge clk_nest);
    #((nest_period_ps / 4) * 1ps);
    rst_nest_n = 1'b0;
    nest_fall_cycle = ncycle;
    nest_fall_time = $realtime;
    nest_reset_seen = 1;
    forget_nest_state();
  endtask

  task automatic nest_reset_off();
    @(posedge clk_nest);
    #((nest_period_ps / 4) * 1ps);
    rst_nest_n = 1'b1;
    nest_rise_cycle = ncycle;
    nest_rise_time = $realtime;
  endtask

  task automatic fab_reset_on();
    @(posedge clk_fab);
    #((fab_period_ps / 4) * 1ps);
    rst_fab_n = 1'b0;
    fab_fall_cycle = fcycle;
  endtask

  task automatic fab_reset_off();
    @(posedge clk_fab);
    #((fab_period_ps / 4) * 1ps);
    rst_fab_n = 1'b1;
    fab_rise_cycle = fcycle;
  endtask

  // minimum-width pulses, 8 cycles of the reset's own clock

  task automatic nest_reset_pulse();
    nest_reset_on();
    repeat (7) @(posedge clk_nest);
    nest_reset_off();
  endtask

  task automatic fab_reset_pulse();
    fab_reset_on();
    fab_cycles(7);
    fab_reset_off();
  endtask

  // the new period takes effect at the next edge of clk_fab
  task automatic fabric_period(int period_ps);
    @(posedge clk_fab);
    fab_period_ps = period_ps;
    $display("%s: clk_fab period %0d ps", test_name, period_ps);
  endtask

  // a nest reset clears the loaded streams, the merge and the registers
  function automatic void forget_nest_state();
    merge_open = 0;
    merge_expect = -1;
    simple_expect = -1;
    simple_op = -1;
    stop_strict = 0;
    for (int s = 0; s < 64; s++) begin
      m.stream_loaded[s] = 0;
      m.fetch_busy[s] = 0;
    end
    m.cfg_key_bytes = max_key_bytes;
    m.cfg_stride = 128;
    m.cfg_descending = 0;
  endfunction

  // The reset inputs are low from time 0, so the synchronizers see no falling
  // edge and from a random start the logic can enter reset an edge later than
  // after a fall. The ports are judged only once both resets have been held
  // for their minimum width.
  task automatic power_on_reset();
    rst_nest_n = 1'b0;
    rst_fab_n = 1'b0;
    nest_fall_cycle = 0;
    fab_fall_cycle = 0;
    fab_cycles(8);
    nest_reset_applied = 1;
    fab_reset_applied = 1;
    fab_cycles(4);
    nest_reset_off();
    fab_cycles(3);
    fab_reset_off();
    fab_cycles(10);
    nest_cycles(4);
  endtask

  // ports in reset: from the third rising edge after a reset input falls to
  // the fourth after it rises

  function automatic bit nest_in_reset();
    if (!nest_reset_applied) begin
      return 0;
    end
    if (!rst_nest_n) begin
      return ncycle - nest_fall_cycle >= 3;
    end
    return nest_rise_cycle >= nest_fall_cycle && ncycle - nest_rise_cycle <= 4;
  endfunction

  function automatic bit fab_in_reset();
    if (!fab_reset_applied) begin
      return 0;
    end
    if (!rst_fab_n) begin
      return fcycle - fab_fall_cycle >= 3;
    end
    return fab_rise_cycle >= fab_fall_cycle && fcycle - fab_rise_cycle <= 4;
  endfunction

  always @(negedge clk_fab) begin
    if (fab_in_reset() && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)) begin
      error($sformatf("fabric reset: hreadyout %b hresp %b, both must be 0", ahb_hreadyout, ahb_hresp));
    end
  end

  // issue port

  function automatic void operation_taken(int op, int stream, logic [43:0] address, int count, bit bad_parity);
    if (bad_parity || op == OP_RESERVED) begin
      simple_expect = ST_REJECTED;
      simple_op = op;
      return;
    end
    case (op)
      OP_LOAD: begin
        simple_op = op;
        if (merge_open || m.stream_loaded[stream]) begin
          simple_expect = ST_REJECTED;
        end else begin
          simple_expect = ST_OK;
          m.stream_loaded[stream] = 1;
          m.fetch_next[stream] = 0;
          for (int i = 0; i < MAX_RECORDS; i++) begin
            m.arrival[stream][i] = -1;
          end
          if (address != m.stream_base[stream] || count != m.stream_count[stream]) begin
            error("bench: LOAD of a stream that was not placed");
          end
        end
      end
      OP_MERGE: begin
        simple_op = op;
        if (merge_open) begin
          simple_expect = ST_REJECTED;
        end else begin
          if (!m.expect_merge(stream + 1)) begin
            error("bench: the loser tree and the sort disagree");
          end
          merge_open = 1;
          merge_stopped = 0;
          merge_expect = ST_OK;
          merge_finished = 0;
          merge_cycle = ncycle;
          mchk_before_merge = mchk_count;
          m.out_count = 0;
          stop_strict = 0;
          stop_cycle = 0;
        end
      end
      default: begin
        if (merge_open && end_watch && end_last_cycle >= 0 && ncycle == end_last_cycle + 1) begin
          simple_op = op;
          simple_expect = ST_OK;
          simple_after_merge = 1;
        end else if (merge_open) begin
          merge_expect = ST_ABORTED;
          stop_cycle = ncycle;
        end else begin
          simple_op = op;
          simple_expect = ST_OK;
        end
      end
    endcase
  endfunction

  // calls post an operation and the process below presents it, so that the
  // simulator builds the handshake once
  bit          issue_pending = 0;
  int          job_op = 0;
  int          job_stream = 0;
  logic [43:0] job_address = '0;
  int          job_count = 0;
  bit          job_bad_parity = 0;

  task automatic issue(int op, int stream, logic [43:0] address, int count, bit bad_parity);
    wait (!issue_pending);
    job_op = op;
    job_stream = stream;
    job_address = address;
    job_count = count;
    job_bad_parity = bad_parity;
    issue_pending = 1;
    wait (!issue_pending);
  endtask

  initial begin
    forever begin
      wait (issue_pending);
      present_operation(job_op, job_stream, job_address, job_count, job_bad_parity);
      issue_pending = 0;
    end
  end

  task automatic present_operation(int op, int stream, logic [43:0] address, int count, bit bad_parity);
    int cycles;
    @(negedge clk_nest);
    iss_valid = 1'b1;
    iss_op = op[1:0];
    iss_stream = stream[5:0];
    iss_addr = address;
    iss_count = count[17:0];
    iss_par = ^{iss_op, iss_stream, iss_addr, iss_count} ^ bad_parity;
    cycles = 0;
    while (!iss_ready) begin
      @(negedge clk_nest);
      cycles++;
      if (cycles > 4000) begin
        error($sformatf("iss_ready stayed low for %0d cycles with operation %0d presented", cycles, op));
        iss_valid = 1'b0;
        return;
      end
    end
    taken_cycle = ncycle;
    operation_taken(op, stream, address, count, bad_parity);
    @(negedge clk_nest);
    iss_valid = 1'b0;
    iss_op = iss_op ^ 2'b01;
    iss_stream = ~iss_stream;
    iss_addr = ~iss_addr;
    iss_count = ~iss_count;
    if (iss_ready && rst_nest_n) begin
      error("iss_ready high in the cycle after an operation was taken");
    end
  endtask

  task automatic wait_simple(int limit);
    int cycles;
    cycles = 0;
    while (simple_expect >= 0 && cycles < limit) begin
      @(posedge clk_nest);
      cycles++;
    end
    if (simple_expect >= 0) begin
      error($sformatf("no iss_done within %0d cycles for operation %0d (expected status %0d)", limit, simple_op, simple_expect));
      simple_expect = -1;
    end
  endtask

  task automatic load(int s);
    issue(OP_LOAD, s, m.stream_base[s], m.stream_count[s], 0);
    wait_simple(200);
  endtask

  task automatic load_streams(int first, int last);
    for (int s = first; s <= last; s++) begin
      load(s);
    end
  endtask

  task automatic operation(int op, int stream, bit bad_parity);
    issue(op, stream, m.stream_base[stream], m.stream_count[stream], bad_parity);
    wait_simple(3000);
  endtask

  task automatic start_merge(int streams);
    issue(OP_MERGE, streams - 1, 44'(m.key_pick(1 << 20)), m.key_pick(1 << 18), 0);
  endtask

  task automatic wait_merge(int limit, int expected);
    int cycles;
    cycles = 0;
    while (!merge_finished && cycles < limit) begin
      @(posedge clk_nest);
      cycles++;
    end
    if (!merge_finished) begin
      error($sformatf("the merge did not complete within %0d cycles (%0d of %0d records out)", limit, m.out_count, m.merged_count));
      merge_open = 0;
      merge_expect = -1;
    end else if (merge_status != expected) begin
      error($sformatf("the merge completed with status %0d, expected %0d", merge_status, expected));
    end
  endtask

  task automatic merge(int streams, int limit);
    start_merge(streams);
    wait_merge(limit, ST_OK);
  endtask

  task automatic wait_records(int count, int limit);
    int cycles;
    cycles = 0;
    while (m.out_count < count && cycles < limit) begin
      @(posedge clk_nest);
      cycles++;
    end
    if (m.out_count < count) begin
      error($sformatf("only %0d records out, waited for %0d", m.out_count, count));
    end
  endtask

  function automatic bit l2_idle();
    return l2_pending.size() == 0 && !l2_active;
  endfunction

  task automatic wait_l2_idle(int limit);
    int cycles;
    cycles = 0;
    while (!l2_idle() && cycles < limit) begin
      @(posedge clk_nest);
      cycles++;
    end
    nest_cycles(8);
  endtask

  // completions and machine checks, seen at the falling edge

  function automatic void drop_streams();
    m.unload_all();
    unload_cycle = ncycle;
  endfunction

  function automatic void merge_completed(int status);
    merge_open = 0;
    merge_expect = -1;
    merge_finished = 1;
    merge_status = status;
    merge_done_cycle = ncycle;
    if (status == ST_OK && m.out_count != m.merged_count) begin
      error($sformatf("merge completed OK after %0d of %0d records", m.out_count, m.merged_count));
    end
    if ((status == ST_ABORTED || status == ST_MCHK) && !l2_idle()) begin
      error($sformatf("merge completed with status %0d before the L2 requests had drained", status));
    end
    if (status == ST_MCHK && mchk_count != mchk_before_merge + 1) begin
      error($sformatf("merge completed with MCHK after %0d iss_mchk pulses, expected one", mchk_count - mchk_before_merge));
    end
    merge_stopped = status != ST_OK;
    drop_streams();
  endfunction

  function automatic void watch_completions();
    if (!rst_nest_n) begin
      return;
    end
    if (iss_mchk === 1'b1) begin
      mchk_count++;
      mchk_cycle_last = ncycle;
      if (!mchk_allowed) begin
        error("unexpected machine check (iss_mchk)");
      end
      if (merge_open) begin
        merge_expect = ST_MCHK;
        stop_strict = 1;
        stop_cycle = ncycle;
      end else begin
        drop_streams();
      end
    end
    if (iss_done === 1'b1) begin
      int status;
      status = int'(iss_status);
      if (simple_expect >= 0 && status == simple_expect && !(simple_after_merge && merge_open)) begin
        simple_expect = -1;
        simple_after_merge = 0;
        if (simple_op == OP_ABORT && status == ST_OK) begin
          if (!l2_idle()) begin
            error("ABORT with no merge completed before the L2 requests had drained");
          end
          drop_streams();
        end
      end else if (merge_expect >= 0 && status == merge_expect) begin
        if (simple_expect == ST_REJECTED) begin
          error("the merge completed before the REJECTED of an operation taken during it");
        end
        merge_completed(status);
      end else if (simple_after_merge && merge_open && status == ST_ABORTED) begin
        error("the ABORT stopped a merge whose last record the store queue had taken the cycle before");
        simple_expect = -1;
        simple_after_merge = 0;
        merge_completed(status);
      end else begin
        error($sformatf("unexpected iss_done with status %0d (operation expects %0d, merge expects %0d)",
                        status, simple_expect, merge_expect));
      end
    end
  endfunction

  // store queue

  function automatic void check_record();
    logic [127:0] expected;
    // a record presented when a merge stopped may still be taken after its completion
    if (!merge_open && !(merge_stopped && sq_present_since <= merge_done_cycle)) begin
      error($sformatf("record %h on the store queue with no merge running", sq_data));
      return;
    end
    if (stop_strict && sq_present_since > stop_cycle) begin
      error($sformatf("record %0d presented at cycle %0d, after the merge stopped at cycle %0d", m.out_count, sq_present_since, stop_cycle));
    end
    if (m.out_count >= m.merged_count) begin
      error($sformatf("record beyond the %0d of the merge: %h", m.merged_count, sq_data));
      return;
    end
    expected = m.merged_data[m.out_count];
    if (sq_data !== expected) begin
      error($sformatf("record %0d: got stream %0d addr %h u %0d value %h last %b (%h); expected stream %0d record %0d addr %h u %0d value %h last %b",
                      m.out_count, sq_data[86:81], sq_data[43:0], sq_data[80:76], sq_data[75:44], sq_data[87], sq_data,
                      m.merged_stream[m.out_count], m.merged_record[m.out_count], expected[43:0], expected[80:76], expected[75:44], expected[87]));
    end
    if (sq_par !== parity16(sq_data)) begin
      error($sformatf("record %0d: sq_par %h, parity of the data is %h", m.out_count, sq_par, parity16(sq_data)));
    end
    m.out_cycle[m.out_count] = ncycle;
    m.out_count++;
  endfunction

  function automatic void store_queue_side();
    bit taken;
    if (!rst_nest_n) begin
      sq_ready = 1'b0;
      sq_was_valid = 0;
      return;
    end
    case (sq_mode)
      0: sq_ready = 1'b1;
      1: sq_ready = pick(random_sq, 100) < sq_ready_percent;
      default: sq_ready = 1'b0;
    endcase
    if (sq_was_valid && !sq_was_taken && !nest_reset_seen) begin
      if (sq_valid !== 1'b1) begin
        error("sq_valid fell before the record was taken");
      end else if (sq_data !== sq_was_data) begin
        error("sq_data changed before the record was taken");
      end
    end
    if (sq_valid === 1'b1 && (!sq_was_valid || sq_was_taken)) begin
      sq_present_since = ncycle;
    end
    taken = sq_valid === 1'b1 && sq_ready;
    if (taken) begin
      check_record();
    end
    sq_was_valid = sq_valid === 1'b1;
    sq_was_taken = taken;
    sq_was_data = sq_data;
  endfunction

  // L2 requests

  function automatic void request_taken();
    l2_request_t request;
    int tag;
    int i;
    logic [43:0] address;
    tag = int'(l2_req_tag);
    request.tag = tag;
    request.line = l2_req_line;
    request.count = int'(l2_req_count);
    request.due = ncycle + l2_latency;
    request.corrupt = 0;
    request.record = -1;
    request.address = {l2_req_line, 6'd0};
    if (m.fetch_busy[tag]) begin
      error($sformatf("second outstanding L2 request for stream %0d", tag));
    end else if (!m.stream_loaded[tag]) begin
      // a request presented before its stream was dropped must still be taken
      if (l2_req_present_since > unload_cycle) begin
        error($sformatf("L2 request for stream %0d, which is not loaded", tag));
      end
    end else begin
      i = m.fetch_next[tag];
      if (i >= m.stream_count[tag]) begin
        error($sformatf("L2 request for stream %0d beyond its %0d records", tag, m.stream_count[tag]));
      end else begin
        address = m.record_address(tag, i);
        if (l2_req_line !== address[43:6] || int'(l2_req_count) != lines_spanned(address, m.stream_key_bytes[tag])) begin
          error($sformatf("L2 request for stream %0d: line %h count %0d, expected line %h count %0d for record %0d",
                          tag, l2_req_line, l2_req_count, address[43:6], lines_spanned(address, m.stream_key_bytes[tag]), i));
        end
        request.record = i;
        request.address = address;
        if (m.corrupt_left[tag][i] > 0) begin
          m.corrupt_left[tag][i]--;
          request.corrupt = 1;
        end
      end
    end
    if (request.count < 1) begin
      request.count = 1;
    end
    m.fetch_busy[tag] = 1;
    l2_pending.push_back(request);
  endfunction

  function automatic void request_side();
    bit taken;
    if (!rst_nest_n) begin
      // a request taken now is dropped with the rest
      l2_req_ready = pick(random_l2, 2) == 0;
      l2_pending.delete();
      l2_active = 0;
      l2_offered = 0;
      l2_req_was_valid = 0;
      return;
    end
    if (l2_req_was_valid && !l2_req_was_taken && !nest_reset_seen) begin
      if (l2_req_valid !== 1'b1 || {l2_req_line, l2_req_count, l2_req_tag} !== l2_req_was) begin
        error("an L2 request changed or was withdrawn before it was taken");
      end
    end
    if (l2_req_valid === 1'b1 && (!l2_req_was_valid || l2_req_was_taken)) begin
      l2_req_present_since = ncycle;
    end
    l2_req_ready = pick(random_l2, 100) < l2_ready_percent;
    taken = l2_req_valid === 1'b1 && l2_req_ready;
    if (taken) begin
      request_taken();
    end
    l2_req_was_valid = l2_req_valid === 1'b1;
    l2_req_was_taken = taken;
    l2_req_was = {l2_req_line, l2_req_count, l2_req_tag};
  endfunction

  // L2 returns, one request at a time with its beats in order

  function automatic void return_side();
    logic [511:0] data;
    logic [43:0] line_address;
    if (!rst_nest_n) begin
      l2_rsp_valid = 1'b0;
      return;
    end
    if (!l2_offered) begin
      if (!l2_active) begin
        int chosen;
        chosen = -1;
        for (int r = 0; r < l2_pending.size(); r++) begin
          if (l2_pending[r].due <= ncycle && !l2_held[l2_pending[r].tag] &&
              (chosen < 0 || (l2_shuffle && pick(random_l2, 2) == 0))) begin
            chosen = r;
            if (!l2_shuffle) begin
              break;
            end
          end
        end
        if (chosen >= 0) begin
          l2_current = l2_pending[chosen];
          l2_pending.delete(chosen);
          l2_active = 1;
          l2_beat = 0;
        end
      end
      if (l2_active && !(l2_gap_percent > 0 && pick(random_l2, 100) < l2_gap_percent)) begin
        l2_offered = 1;
      end
    end
    if (l2_offered) begin
      line_address = {l2_current.line + 38'(l2_beat), 6'd0};
      for (int b = 0; b < 64; b++) begin
        data[8*b+:8] = m.memory_byte(line_address + 44'(b));
      end
      l2_rsp_valid = 1'b1;
      l2_rsp_data = data;
      l2_rsp_par = parity64(data);
      l2_rsp_tag = l2_current.tag[5:0];
      if (l2_current.corrupt && l2_beat == 0) begin
        l2_rsp_par[l2_current.address[5:0]] = ~l2_rsp_par[l2_current.address[5:0]];
      end
      if (l2_rsp_ready === 1'b1) begin
        l2_offered = 0;
        if (l2_current.corrupt && l2_beat == 0) begin
          l2_corrupted_total++;
        end
        l2_beat++;
        if (l2_beat >= l2_current.count) begin
          l2_active = 0;
          l2_finished.push_back(l2_current.tag);
          m.fetch_busy[l2_current.tag] = 0;
          if (!l2_current.corrupt && l2_current.record >= 0 && m.stream_loaded[l2_current.tag]) begin
            m.arrival[l2_current.tag][l2_current.record] = ncycle;
            m.fetch_next[l2_current.tag] = l2_current.record + 1;
          end
        end
      end
    end else begin
      l2_rsp_valid = 1'b0;
      for (int w = 0; w < 16; w++) begin
        l2_rsp_data[32*w+:32] = random_next(random_l2);
      end
      l2_rsp_par = {random_next(random_l2), random_next(random_l2)};
      l2_rsp_tag = 6'(pick(random_l2, 64));
    end
  endfunction

  always @(negedge clk_nest) begin
    if (nest_in_reset() && (l2_req_valid !== 1'b0 || l2_rsp_ready !== 1'b0 || iss_ready !== 1'b0 || iss_done !== 1'b0 ||
                            iss_mchk !== 1'b0 || sq_valid !== 1'b0)) begin
      error($sformatf("nest reset: l2_req_valid %b l2_rsp_ready %b iss_ready %b iss_done %b iss_mchk %b sq_valid %b, all must be 0",
                      l2_req_valid, l2_rsp_ready, iss_ready, iss_done, iss_mchk, sq_valid));
    end
    watch_completions();
    store_queue_side();
    request_side();
    return_side();
    watch_merge_end();
    watch_requests_after_mchk();
    if (rst_nest_n && !nest_in_reset()) begin
      nest_reset_seen = 0;
    end
  end

  // iss_ready is 0 from the second cycle after the store queue takes the
  // last record until the merge's iss_done, and after an ABORT taken in the
  // cycle after it, until the ABORT's own iss_done
  function automatic void watch_merge_end();
    if (!end_watch || !rst_nest_n) begin
      return;
    end
    if (end_last_cycle < 0) begin
      if (merge_open && m.merged_count > 0 && m.out_count == m.merged_count) begin
        end_last_cycle = ncycle;
      end
      return;
    end
    if (ncycle >= end_last_cycle + 2 && (merge_open || simple_after_merge) && iss_ready === 1'b1 && !end_reported) begin
      end_reported = 1;
      error($sformatf("iss_ready is 1 in cycle %0d after the store queue took the last record, before the %s iss_done",
                      ncycle - end_last_cycle, merge_open ? "merge's" : "ABORT's"));
    end
  endfunction

  // a request presented before the iss_mchk pulse stays, and none may rise
  // after it
  function automatic void watch_requests_after_mchk();
    if (!quiet_after_mchk || mchk_count == quiet_mchk_base || l2_req_valid !== 1'b1) begin
      return;
    end
    if (l2_req_present_since > mchk_cycle_last && l2_req_present_since != quiet_reported) begin
      quiet_reported = l2_req_present_since;
      error($sformatf("L2 request for stream %0d (line %h, count %0d) presented %0d cycles after the iss_mchk pulse",
                      l2_req_tag, l2_req_line, l2_req_count, ncycle - mchk_cycle_last));
    end
  endfunction

  // AHB helpers

  task automatic ahb(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                     int expected, output logic [31:0] rdata);
    int result;
    u_ahb.access(write, address, wdata, size, rdata, result);
    m.ahb_verdict(write, address, size, result, expected, u_ahb.protocol_note, ncycle);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, int expected = AHB_OKAY);
    logic [31:0] unused;
    ahb(1, address, data, 3'd2, expected, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input int expected = AHB_OKAY);
    ahb(0, address, 32'h0, 3'd2, expected, data);
  endtask

  task automatic ahb_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    m.check_register(address, data, expected, what, ncycle);
  endtask

  // CONFIG after a nest reset: KEYLEN is the build's KEY_BYTES
  function automatic logic [31:0] config_reset();
    return config_word(max_key_bytes, 128, 0);
  endfunction

  // a key length of the run, cut to what the build holds
  function automatic int key_length(int wanted);
    return wanted < max_key_bytes ? wanted : max_key_bytes;
  endfunction

  task automatic configure(int key_bytes, int stride, bit descending);
    ahb_write(REG_CONFIG, config_word(key_bytes, stride, descending));
    m.cfg_key_bytes = key_bytes;
    m.cfg_stride = stride;
    m.cfg_descending = descending;
  endtask

  task automatic clear_log();
    ahb_write(REG_ERRLOG, 32'h0001_0001);
    ahb_write(REG_ERRCOUNT, 32'h0);
    ahb_check(REG_ERRLOG, 32'h0, "ERRLOG after clearing");
    ahb_check(REG_ERRCOUNT, 32'h0, "ERRCOUNT after clearing");
  endtask

  task automatic random_merge(int streams, int records, int prefix_bytes, int limit);
    m.random_streams(0, streams - 1, records, prefix_bytes);
    load_streams(0, streams - 1);
    merge(streams, limit);
  endtask

  task automatic l2_setup(int latency, int ready_percent, bit shuffle, int gap_percent);
    l2_latency = latency;
    l2_ready_percent = ready_percent;
    l2_shuffle = shuffle;
    l2_gap_percent = gap_percent;
  endtask

  task automatic print_figure(string name, real value, bit whole);
    if (whole) begin
      $display("FIGURE %s %0d", name, $rtoi(value));
    end else begin
      $display("FIGURE %s %0.2f", name, value);
    end
  endtask

  // runs

  task automatic test_workload();
    int records;
    watchdog_cycles = 40000;
    l2_setup(WORKLOAD_L2_LATENCY, 100, 0, 0);
    sq_mode = 0;
    configure(key_length(70), 96, 0);
    $display("workload: 64 streams of 20 records, KEYLEN %0d, STRIDE 96, L2 latency %0d cycles, store queue always ready",
             m.cfg_key_bytes, WORKLOAD_L2_LATENCY);
    m.random_streams(0, 63, 20, 34);
    load_streams(0, 63);
    merge(64, 30000);
    records = m.out_count;
    m.measure_intervals();
    if (m.interval_samples < records / 2) begin
      error($sformatf("only %0d of %0d intervals were decided by codewords with resident keys", m.interval_samples, records));
    end
    $display("workload: %0d records in %0d cycles, %0d intervals measured", records, merge_done_cycle - merge_cycle, m.interval_samples);
    if (records > 0 && m.interval_samples > 0) begin
      print_figure("merge_interval_cycles", real'(m.interval_worst), 1);
      print_figure("cycles_per_record", real'(m.out_cycle[records-1] - merge_cycle) / real'(records), 0);
    end
  endtask

  // tie groups: stream a holds P and C, stream b holds Y, and P < Y, C.
  // Against P, Y and C share the code (0, g+1), so the step that brings C in
  // ties with Y at the node where a and b meet and reads the chunks from unit
  // 1 to the unit where Y and C differ. Both streams end there, so the keys of
  // the neighbouring steps are resident. Units beyond a shorter key are
  // folded back into it.
  task automatic tie_groups();
    int pairs [16][2] = '{'{0, 1}, '{3, 2}, '{4, 6}, '{7, 5}, '{8, 12}, '{15, 11}, '{16, 24}, '{31, 23},
                          '{32, 48}, '{57, 41}, '{10, 42}, '{53, 21}, '{18, 19}, '{38, 36}, '{40, 44}, '{50, 58}};
    int differ [16] = '{3, 9, 17, 25, 1, 15, 23, 31, 7, 8, 16, 24, 0, 0, 12, 28};
    int units;
    units = key_units(m.cfg_key_bytes);
    for (int g = 0; g < 16; g++) begin
      int a;
      int b;
      int u;
      key_t p;
      key_t y;
      key_t c;
      a = pairs[g][0];
      b = pairs[g][1];
      p = m.with_unit('0, 0, 32'(4 * g + 4));
      y = m.with_unit('0, 0, 32'(4 * g + 5));
      c = y;
      if (differ[g] > 0) begin
        logic [31:0] low;
        logic [31:0] high;
        u = 1 + (differ[g] - 1) % (units - 1);
        low = 32'(m.key_pick(1 << 30));
        high = low + 32'(1 + m.key_pick(1 << 30));
        y = m.with_unit(y, u, g % 2 == 0 ? low : high);
        c = m.with_unit(c, u, g % 2 == 0 ? high : low);
      end else begin
        y = m.with_unit(y, units - 2, 32'h0505_0505);
        y = m.with_unit(y, units - 1, random_next(random_l2));
        c = y;
      end
      m.raw_key[a][0] = p;
      m.raw_key[a][1] = c;
      m.raw_key[b][0] = y;
      m.place_stream(a, 2);
      m.place_stream(b, 1);
      load(a);
      load(b);
    end
  endtask

  // merges at the size of the merge-step model: four streams whose keys
  // have two units of 0 or 1 (00, 10 and 11, the first equal to a start
  // sentinel), with keys returned out of order and in bursts, so that the
  // winner's codeword job queues behind those of other streams while its
  // step ties at level 1 and at the root
  task automatic model_merges(int count);
    configure(8, 8, 0);
    l2_setup(2, 70, 1, 40);
    sq_mode = 1;
    sq_ready_percent = 70;
    for (int r = 0; r < count; r++) begin
      for (int s = 0; s < 4; s++) begin
        int records;
        records = 1 + m.key_pick(5);
        for (int i = 0; i < records; i++) begin
          int choice;
          choice = m.key_pick(3);
          m.raw_key[s][i] = m.with_unit(m.with_unit('0, 0, 32'(choice > 0)), 1, 32'(choice == 2));
        end
        m.place_stream(s, records);
      end
      load_streams(0, 3);
      merge(4, 2000);
    end
  endtask

  // stream 0 wins twice in a row, the second time after a tie with stream
  // b at the node where the two meet, so that the next step reads the
  // stream table right after a late decision: stream 0 holds units
  // [r 0 0 0] and [r 1 0 1], stream b holds [r 1 0 2]
  task automatic wins_after_tie(int b, int rounds);
    configure(16, 16, 0);
    for (int r = 0; r < rounds; r++) begin
      m.raw_key[0][2*r] = m.with_unit('0, 0, 32'(r + 1));
      m.raw_key[0][2*r+1] = m.with_unit(m.with_unit(m.with_unit('0, 0, 32'(r + 1)), 1, 32'h1), 3, 32'h1);
      m.raw_key[b][r] = m.with_unit(m.with_unit(m.with_unit('0, 0, 32'(r + 1)), 1, 32'h1), 3, 32'h2);
    end
    m.place_stream(0, 2 * rounds);
    m.place_stream(b, rounds);
    load(0);
    load(b);
    merge(b + 1, 4000);
  endtask

  task automatic test_ties();
    int chunks;
    watchdog_cycles = 50000;
    l2_setup(WORKLOAD_L2_LATENCY, 100, 0, 0);
    sq_mode = 0;
    configure(key_length(128), 160, 0);
    chunks = m.cfg_key_bytes / 32;

    // isolated ties of one to four chunks (two for 64-byte keys) at every
    // level of the tree
    tie_groups();
    merge(64, 4000);
    m.measure_ties();

    // equal keys and duplicates
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 6; i++) begin
        key_t k;
        int variant;
        k = m.with_unit('0, 0, 32'h4142_4344);
        variant = m.key_pick(4);
        if (variant >= 2) begin
          k = m.with_unit(k, 4 * chunks, 32'h0000_0003);
        end
        if (variant % 2 == 1) begin
          k = m.with_unit(k, 8 * chunks - 1, 32'(variant));
        end
        m.raw_key[s][i] = k;
      end
      m.place_stream(s, 6);
    end
    load_streams(0, 5);
    merge(6, 4000);
    m.measure_ties();

    // keys that differ only in the first and last unit of one chunk, where
    // each value is zero, a common bit, or that bit and one more, so that the
    // compares there see every bit; the streams sit at every level of the tree
    l2_setup(12, 70, 1, 20);
    for (int chunk = 0; chunk < chunks; chunk++) begin
      logic [31:0] common [2];
      common[0] = 32'h1 << m.key_pick(32);
      common[1] = 32'h1 << m.key_pick(32);
      for (int t = 0; t < 16; t++) begin
        int s;
        s = 4 * t + t % 4;
        for (int i = 0; i < 8; i++) begin
          key_t k;
          k = '0;
          for (int e = 0; e < 2; e++) begin
            int choice;
            choice = m.key_pick(3);
            if (choice == 1) begin
              k = m.with_unit(k, 8 * chunk + 7 * e, common[e]);
            end else if (choice == 2) begin
              k = m.with_unit(k, 8 * chunk + 7 * e, common[e] | 32'h1 << m.key_pick(32));
            end
          end
          m.raw_key[s][i] = k;
        end
        m.place_stream(s, 8);
        load(s);
      end
      merge(64, 6000);
      m.measure_ties();
    end

    for (int c = 1; c <= chunks; c++) begin
      $display("ties: %0d isolated ties of %0d chunks measured", m.tie_samples[c], c);
      if (m.tie_samples[c] == 0) begin
        error($sformatf("no isolated tie of %0d chunks was measured", c));
      end
    end
    if (m.tie_samples[1] + m.tie_samples[2] + m.tie_samples[3] + m.tie_samples[4] > 0) begin
      print_figure("tie_chunk_cycles", m.tie_worst, 0);
    end
    if (m.tie_worst > 2.0) begin
      error($sformatf("a record decided after a tie took %0.2f cycles a chunk beyond 7, at most 2 are allowed", m.tie_worst));
    end

    model_merges(40);

    l2_setup(2, 100, 0, 0);
    sq_mode = 0;
    for (int level = 0; level < 6; level++) begin
      wins_after_tie(1 << level, 8);
    end
  endtask

  // cases of the reference model, whose records are also held against the
  // bench's own expectation
  logic [31:0] case_words [4096];

  task automatic replay_case(string name);
    int loads;
    int lines;
    int records;
    int streams;
    int status;
    int at;
    logic [43:0] first;
    for (int w = 0; w < 4096; w++) begin
      case_words[w] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0] !== 32'hCFC0_0001) begin
      error($sformatf("case %s: no case file of the known format", name));
      return;
    end
    if (int'(case_words[1][7:0]) > max_key_bytes) begin
      $display("case %s: KEYLEN %0d is beyond KEY_BYTES = %0d, not run", name, case_words[1][7:0], max_key_bytes);
      return;
    end
    streams = int'(case_words[2]);
    loads = int'(case_words[3]);
    lines = int'(case_words[4]);
    records = int'(case_words[5]);
    first = 44'(case_words[6]) << 6;
    status = int'(case_words[7]);
    configure(int'(case_words[1][7:0]), int'(case_words[1][23:8]), case_words[1][24]);
    at = 8 + 4 * loads;
    for (int l = 0; l < lines; l++) begin
      for (int b = 0; b < 64; b++) begin
        m.memory[first + 44'(64 * l + b)] = case_words[at + 16 * l + b / 4][8*(b%4)+:8];
      end
    end
    for (int i = 0; i < loads; i++) begin
      m.adopt_stream(int'(case_words[8+4*i]), {case_words[10+4*i][11:0], case_words[9+4*i]}, int'(case_words[11+4*i]));
    end
    for (int i = 0; i < loads; i++) begin
      load(int'(case_words[8+4*i]));
    end
    start_merge(streams);
    at = 8 + 4 * loads + 16 * lines;
    if (m.merged_count != records) begin
      error($sformatf("case %s: the file holds %0d records, the bench expects %0d", name, records, m.merged_count));
    end
    for (int k = 0; k < records && k < m.merged_count; k++) begin
      logic [127:0] data;
      data = {case_words[at+6*k+3], case_words[at+6*k+2], case_words[at+6*k+1], case_words[at+6*k]};
      if (data !== m.merged_data[k] || case_words[at+6*k+4][15:0] !== parity16(data)) begin
        error($sformatf("case %s: record %0d of the file is %h, the bench expects %h", name, k, data, m.merged_data[k]));
      end
    end
    wait_merge(4000, status);
    $display("case %s: %0d records from %0d loads", name, m.out_count, loads);
  endtask

  task automatic test_keysets();
    watchdog_cycles = 20000;
    l2_setup(10, 60, 1, 30);
    sq_mode = 1;
    sq_ready_percent = 60;

    configure(8, 16, 0);
    m.raw_key[0][0] = m.text_key("ABC0");
    m.raw_key[0][1] = m.text_key("ABC9");
    m.raw_key[1][0] = m.text_key("ABC5");
    m.place_stream(0, 2);
    m.place_stream(1, 1);
    load_streams(0, 1);
    merge(2, 1000);

    m.raw_key[0][0] = m.text_key("SMITH");
    m.raw_key[0][1] = m.text_key("SNOW");
    m.raw_key[1][0] = m.text_key("SMYTH");
    m.place_stream(0, 2);
    m.place_stream(1, 1);
    load_streams(0, 1);
    merge(2, 1000);

    m.raw_key[0][0] = m.text_key("ABCDEFG0");
    m.raw_key[0][1] = m.text_key("ABCDEFG9");
    m.raw_key[1][0] = m.text_key("ABCDEFG5");
    m.raw_key[2][0] = m.text_key("ABCDEFG5");
    m.raw_key[2][1] = m.text_key("ABCDEFG9");
    m.place_stream(0, 2);
    m.place_stream(1, 1);
    m.place_stream(2, 2);
    load_streams(0, 2);
    merge(3, 1000);

    // descending order, stream 0 first
    configure(8, 8, 1);
    m.raw_key[0][0] = m.number_key(64'h0000_0005_0000_0000);
    m.raw_key[0][1] = m.number_key(64'h0000_0004_0000_0001);
    m.raw_key[0][2] = m.number_key(64'h0000_0000_0000_0009);
    m.raw_key[1][0] = m.number_key(64'h0000_0000_0000_0007);
    m.raw_key[1][1] = m.number_key(64'h0000_0000_0000_0003);
    m.raw_key[2][0] = m.number_key(64'h0000_0004_0000_0000);
    m.raw_key[2][1] = m.number_key(64'h0000_0000_0000_0008);
    m.raw_key[2][2] = m.number_key(64'h0000_0000_0000_0007);
    m.place_stream(0, 3);
    m.place_stream(1, 2);
    m.place_stream(2, 3);
    if (m.merge_key[0][0] >= m.merge_key[1][0]) begin
      error("bench: descending keys of the review case are not coded as expected");
    end
    load_streams(0, 2);
    merge(3, 1000);

    // descending with a key length that needs padding after the inversion
    configure(6, 11, 1);
    m.random_streams(0, 4, 8, 2);
    load_streams(0, 4);
    merge(5, 3000);

    // the reference model's cases
    replay_case("review_abc");
    replay_case("review_smith");
    replay_case("descending");
    replay_case("equal_keys");
    replay_case("random_8");
    replay_case("tie_1chunk");
    replay_case("tie_2chunk");
    replay_case("tie_3chunk");
    replay_case("tie_4chunk");
    replay_case("tie_1chunk_64");
    replay_case("tie_2chunk_64");
  endtask

  task automatic test_streams();
    watchdog_cycles = 30000;
    l2_setup(16, 70, 1, 10);
    sq_mode = 1;
    sq_ready_percent = 80;

    // one stream of 3-byte keys at odd addresses, with duplicates
    configure(3, 5, 0);
    for (int i = 0; i < 40; i++) begin
      m.raw_key[0][i] = m.number_key({8'(m.key_pick(3)), 8'(m.key_pick(256)), 8'(m.key_pick(4)), 40'h0});
    end
    m.place_stream(0, 40);
    load(0);
    merge(1, 2000);

    // 64 streams, empty, unloaded and short ones
    configure(16, 64, 0);
    for (int s = 0; s < 64; s++) begin
      int count;
      count = s % 4 == 0 ? 0 : s % 4 == 2 ? 1 + m.key_pick(3) : 2;
      for (int i = 0; i < count; i++) begin
        m.raw_key[s][i] = m.random_key(16, 10);
      end
      m.place_stream(s, count);
      if (s % 4 != 1) begin
        load(s);
      end
    end
    merge(64, 3000);

    // nothing loaded, then only empty streams
    merge(64, 1000);
    for (int s = 0; s < 4; s++) begin
      m.place_stream(s, 0);
      load(s);
    end
    merge(4, 1000);

    // a stream loaded beyond N takes no part and is dropped at completion
    m.random_streams(0, 3, 12, 4);
    m.random_streams(20, 20, 3, 4);
    load(20);
    load_streams(0, 3);
    merge(4, 2000);
    m.random_streams(20, 20, 3, 4);
    load(20);
    load(2);
    merge(21, 1000);

    // the winner at the start is the sentinel of a stream that is not loaded
    m.random_streams(1, 1, 5, 4);
    load(1);
    merge(2, 1000);

    // every stream, keys of the build's full length across two or three
    // lines, whose common prefixes end in every unit
    configure(key_length(128), 128, 0);
    for (int s = 0; s < 64; s++) begin
      for (int i = 0; i < 3; i++) begin
        m.raw_key[s][i] = m.random_key(m.cfg_key_bytes, m.key_pick(m.cfg_key_bytes));
      end
      m.place_stream(s, 3);
    end
    load_streams(0, 63);
    merge(64, 6000);
  endtask

  task automatic test_presorted();
    int fetch_cycles;
    watchdog_cycles = 50000;
    l2_setup(WORKLOAD_L2_LATENCY, 100, 0, 0);
    sq_mode = 0;
    configure(8, 8, 0);
    for (int i = 0; i < 48; i++) begin
      m.raw_key[0][i] = m.number_key(64'(i + 1));
      m.raw_key[1][i] = m.number_key(64'(i + 49));
    end
    m.place_stream(0, 48);
    m.place_stream(1, 48);
    load_streams(0, 1);
    merge(2, 12000);
    if (m.out_count > 1) begin
      real per_record;
      per_record = real'(m.out_cycle[m.out_count-1] - m.out_cycle[0]) / real'(m.out_count - 1);
      print_figure("presorted_cycles_per_record", per_record, 0);
      fetch_cycles = PRESORTED_FETCH_CYCLES + (max_key_bytes > 64 ? 0 : PRESORTED_ONE_BANK_CYCLES);
      if (per_record > real'(l2_latency + fetch_cycles)) begin
        error($sformatf("presorted merge took %0.2f cycles a record, beyond L + C = %0d", per_record,
                        l2_latency + fetch_cycles));
      end
    end

    // every stream wins twice in a row while the L2 takes few requests, so
    // that the tree's own fetch request is often still waiting at the commit
    // of the first win and the step after it reads the winner's word 1 late
    l2_setup(4, 8, 0, 0);
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 12; i++) begin
        m.raw_key[s][i] = m.number_key(64'(32 * (i / 2) + 2 * s + i % 2 + 1));
      end
      m.place_stream(s, 12);
    end
    load_streams(0, 15);
    merge(16, 12000);
  endtask

  task automatic test_backpressure();
    int early;
    watchdog_cycles = 60000;
    l2_setup(16, 80, 1, 10);
    configure(32, 40, 0);
    m.random_streams(0, 15, 20, 8);
    load_streams(0, 15);

    // hold the store queue until the FIFO must be full, then release it
    sq_mode = 2;
    start_merge(16);
    nest_cycles(1600);
    early = m.out_count;
    if (early != 0) begin
      error($sformatf("%0d records left while sq_ready was low", early));
    end
    if (sq_valid !== 1'b1) begin
      error("no record presented after 1600 cycles of backpressure");
    end
    sq_mode = 0;
    nest_cycles(400);
    if (m.out_count < 128) begin
      error($sformatf("only %0d records within 400 cycles of the release: the 128-entry FIFO was not full", m.out_count));
    end

    // random backpressure to the end
    sq_mode = 1;
    sq_ready_percent = 30;
    wait_merge(8000, ST_OK);

    // short stalls in a second merge
    m.random_streams(0, 7, 20, 0);
    load_streams(0, 7);
    sq_mode = 1;
    sq_ready_percent = 70;
    merge(8, 6000);

    // streams that win again at every step while the FIFO is full, so that
    // the room for the next step often comes back right after a commit
    l2_setup(2, 100, 0, 0);
    configure(8, 8, 0);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < MAX_RECORDS; i++) begin
        m.raw_key[s][i] = m.number_key(64'(MAX_RECORDS * s + i + 1));
      end
      m.place_stream(s, MAX_RECORDS);
    end
    load_streams(0, 3);
    sq_mode = 2;
    start_merge(4);
    nest_cycles(4000);
    sq_mode = 1;
    sq_ready_percent = 4;
    wait_merge(20000, ST_OK);

    // short merges that end while the store queue holds them back
    for (int n = 1; n <= 4; n++) begin
      m.random_streams(0, 1, n, 0);
      load_streams(0, 1);
      sq_mode = 2;
      start_merge(2);
      nest_cycles(300);
      sq_mode = 1;
      sq_ready_percent = 25 * n;
      wait_merge(1000, ST_OK);
    end
  endtask

  task automatic check_errlog(logic [31:0] expected, int count, string what);
    ahb_check(REG_ERRLOG, expected, {what, ": ERRLOG"});
    ahb_check(REG_ERRCOUNT, 32'(count), {what, ": ERRCOUNT"});
  endtask

  task automatic fetch_table_full_mchk();
    int mchk_before;
    int corrupted_before;
    longint mchk_cycle;
    longint load_done_cycle;
    l2_setup(200, 100, 0, 0);
    m.random_streams(0, 8, 2, 0);
    m.corrupt_left[0][0] = 2;
    mchk_before = mchk_count;
    corrupted_before = l2_corrupted_total;
    mchk_allowed = 1;
    load(0);
    while (l2_corrupted_total == corrupted_before || l2_active || l2_pending.size() == 0) begin
      @(posedge clk_nest);
    end
    l2_ready_percent = 0;
    load_streams(1, 7);
    mchk_cycle = -1;
    load_done_cycle = -1;
    fork
      begin
        issue(OP_LOAD, 8, m.stream_base[8], m.stream_count[8], 0);
        wait_simple(2000);
        load_done_cycle = ncycle;
      end
      begin
        for (int c = 0; c < 2000 && mchk_count == mchk_before; c++) begin
          @(posedge clk_nest);
        end
        mchk_cycle = ncycle;
      end
    join
    nest_cycles(4);
    l2_ready_percent = 100;
    nest_cycles(4);
    if (mchk_count != mchk_before + 1) begin
      error($sformatf("%0d machine checks for a first key that was bad twice, expected one", mchk_count - mchk_before));
    end
    $display("errors_l2: machine check at cycle %0d, LOAD of stream 8 completed at cycle %0d", mchk_cycle, load_done_cycle);
    wait_l2_idle(2000);
    mchk_allowed = 0;
    ahb_check(REG_STATUS, 32'h0, "STATUS after a machine check that met a LOAD");
    check_errlog(errlog_word(1, CAUSE_L2, 0, 0, 0, 0), 0, "L2 parity error on a first key with the fetch table full");
    merge(9, 300);
    clear_log();
    l2_setup(18, 80, 1, 10);
  endtask

  // keys of stream s starting at a given byte of a line
  function automatic void offset_stream(int s, int offset);
    m.stream_base[s] = {m.stream_base[s][43:6], 6'(offset)};
    for (int i = 0; i < m.stream_count[s]; i++) begin
      for (int b = 0; b < m.cfg_key_bytes; b++) begin
        m.memory[m.record_address(s, i) + 44'(b)] = key_byte(m.raw_key[s][i], b);
      end
    end
  endfunction

  // the tag and beat that the L2 model offers at the next falling edge, for
  // a run without gaps or shuffled returns
  function automatic bit next_offer(output int tag, output int beat);
    tag = -1;
    beat = 0;
    if (l2_active) begin
      tag = l2_current.tag;
      beat = l2_beat;
      return 1;
    end
    foreach (l2_pending[r]) begin
      if (l2_pending[r].due <= ncycle && !l2_held[l2_pending[r].tag]) begin
        tag = l2_pending[r].tag;
        return 1;
      end
    end
    return 0;
  endfunction

  // A machine check with no merge running while a LOAD is carried out.
  // Stream 2's first key is bad twice. Its retry, which spans two lines, is
  // returned right before stream 1's first key, which is bad once, so that
  // stream 1's retry is queued when the machine check drops every stream. A
  // LOAD of stream 5 is taken with stream 1's first beat. No L2 request may
  // be presented after the iss_mchk pulse, and the LOAD completes with OK.
  task automatic load_mchk_case(int key_bytes);
    int tag;
    int beat;
    int mchk_before;
    longint load_cycle;
    longint load_done_cycle;
    string what;
    configure(key_length(key_bytes), 200, 0);
    what = $sformatf("machine check during a LOAD, KEYLEN %0d", m.cfg_key_bytes);
    l2_setup(4, 100, 0, 0);
    for (int s = 0; s < 6; s++) begin
      m.random_streams(s, s, 3, 0);
      offset_stream(s, s == 2 ? 32 : 0);
    end
    m.corrupt_left[2][0] = 2;
    m.corrupt_left[1][0] = 1;
    mchk_before = mchk_count;

    load(0);
    load(2);
    wait_corrupted(1, 500);
    l2_held[2] = 1;
    l2_held[1] = 1;
    load(1);
    wait_held(2, 500);

    // The LOAD is presented in the cycle in which stream 1's first beat is
    // offered and l2_rsp_ready is 1, so that both are taken at one edge.
    mchk_allowed = 1;
    quiet_after_mchk = 1;
    quiet_mchk_base = mchk_count;
    @(posedge clk_nest);
    l2_held[2:1] = 2'b00;
    for (int c = 0; c < 100; c++) begin
      @(posedge clk_nest);
      #((nest_period_ps / 4) * 1ps);
      if (next_offer(tag, beat) && tag == 1 && beat == 0 && l2_rsp_ready === 1'b1) begin
        break;
      end
    end
    issue(OP_LOAD, 5, m.stream_base[5], m.stream_count[5], 0);
    load_cycle = taken_cycle;
    wait_simple(200);
    load_done_cycle = ncycle;
    for (int c = 0; c < 200 && mchk_count == mchk_before; c++) begin
      @(posedge clk_nest);
    end
    $display("errors_l2: %s: LOAD taken at %0d, iss_mchk at %0d, LOAD completed at %0d", what, load_cycle,
             mchk_cycle_last, load_done_cycle);
    if (mchk_count == mchk_before || mchk_cycle_last - load_cycle < 3 || load_done_cycle < mchk_cycle_last) begin
      error($sformatf("bench: %s: the machine check did not meet the LOAD in progress", what));
    end
    wait_l2_idle(1000);
    quiet_after_mchk = 0;
    mchk_allowed = 0;
    if (mchk_count != mchk_before + 1) begin
      error($sformatf("%s: %0d machine checks, expected one", what, mchk_count - mchk_before));
    end
    ahb_check(REG_STATUS, 32'h0, {what, ": STATUS"});
    check_errlog(errlog_word(1, CAUSE_L2, 2, 0, 0, 0), 0, what);
    merge(6, 300);
    clear_log();
  endtask

  task automatic test_errors_l2();
    watchdog_cycles = 30000;
    l2_setup(18, 80, 1, 10);
    sq_mode = 1;
    sq_ready_percent = 80;
    configure(64, 80, 0);

    // one bad beat on a first key and one in mid-merge, both corrected
    m.random_streams(0, 7, 16, 20);
    m.corrupt_left[2][0] = 1;
    m.corrupt_left[5][4] = 1;
    load_streams(0, 7);
    nest_cycles(200);
    merge(8, 4000);
    if (l2_corrupted_total != 2) begin
      error($sformatf("bench: %0d bad beats delivered, expected 2", l2_corrupted_total));
    end
    check_errlog(errlog_word(0, 0, 0, 1, CAUSE_L2, 2), 2, "two corrected L2 parity errors");
    clear_log();

    // the same key bad twice in mid-merge
    m.random_streams(0, 7, 16, 20);
    m.corrupt_left[3][6] = 2;
    load_streams(0, 7);
    mchk_allowed = 1;
    start_merge(8);
    wait_merge(4000, ST_MCHK);
    mchk_allowed = 0;
    check_errlog(errlog_word(1, CAUSE_L2, 3, 0, 0, 0), 0, "L2 parity error on the retry");
    clear_log();

    // a first key bad twice with no merge running
    m.random_streams(0, 4, 4, 0);
    m.corrupt_left[4][0] = 2;
    load(1);
    mchk_allowed = 1;
    load(4);
    for (int c = 0; c < 2000 && mchk_count < 2; c++) begin
      @(posedge clk_nest);
    end
    mchk_allowed = 0;
    if (mchk_count != 2) begin
      error("no machine check for a first key that was bad twice");
    end
    wait_l2_idle(500);
    check_errlog(errlog_word(1, CAUSE_L2, 4, 0, 0, 0), 0, "L2 parity error on a first key");
    ahb_check(REG_STATUS, 32'h0, "STATUS after a machine check with no merge");
    merge(5, 300);
    clear_log();

    // a first key bad twice while a LOAD waits for a free fetch entry: the
    // retry of stream 0 is outstanding, the L2 takes no more requests, so
    // streams 1 to 7 hold the other entries and the LOAD of stream 8 waits
    fetch_table_full_mchk();

    if ($test$plusargs("mchk_in_load")) begin
      load_mchk_case(40);
      load_mchk_case(60);
      load_mchk_case(100);
      l2_setup(18, 80, 1, 10);
      configure(64, 80, 0);
    end

    // and the unit works on
    random_merge(8, 10, 0, 3000);
    check_errlog(32'h0, 0, "after the error cases");
  endtask

  // a target is written once records flow, so it lands in mid-merge
  task automatic inject_in_merge(int target, bit fatal, int cause, int stream, bit check_stream);
    logic [31:0] value;
    m.random_streams(0, 7, 16, 8);
    load_streams(0, 7);
    mchk_allowed = fatal;
    start_merge(8);
    wait_records(12, 2000);
    ahb_write(REG_ERRINJ, 32'(target));
    wait_merge(6000, fatal ? ST_MCHK : ST_OK);
    mchk_allowed = 0;
    ahb_check(REG_ERRINJ, 32'h0, $sformatf("ERRINJ after target %0d was applied", target));
    ahb_read(REG_ERRLOG, value);
    if (fatal) begin
      if (value[0] !== 1'b1 || int'(value[3:1]) != cause || value[31:10] !== '0) begin
        error($sformatf("target %0d: ERRLOG %h, expected a machine check with cause %0d", target, value, cause));
      end else if (check_stream && int'(value[9:4]) != stream) begin
        error($sformatf("target %0d: ERRLOG stream %0d, expected %0d", target, value[9:4], stream));
      end else if (!check_stream && int'(value[9:4]) >= 8) begin
        error($sformatf("target %0d: ERRLOG stream %0d, not one of the merged streams", target, value[9:4]));
      end
      ahb_check(REG_ERRCOUNT, 32'h0, $sformatf("target %0d: ERRCOUNT", target));
    end else begin
      if (value[16] !== 1'b1 || int'(value[19:17]) != cause || value[15:0] !== '0 || value[31:26] !== '0) begin
        error($sformatf("target %0d: ERRLOG %h, expected a corrected error with cause %0d", target, value, cause));
      end else if (int'(value[25:20]) >= 8) begin
        error($sformatf("target %0d: ERRLOG stream %0d, not one of the merged streams", target, value[25:20]));
      end
      ahb_check(REG_ERRCOUNT, 32'h1, $sformatf("target %0d: ERRCOUNT", target));
    end
    clear_log();
  endtask

  // one record per stream, so that once the first keys are coded the only
  // key-store reads of the merge are those of a tie, which KEY_READ passes
  // by. Streams 0 and 16 tie at level 5, in the step that brings the
  // smallest key of streams 16 to 31 up. The target is spent on the
  // codeword job of the next merge.
  task automatic inject_tie_read();
    logic [31:0] value;
    configure(key_length(128), 128, 0);
    for (int s = 0; s < 32; s++) begin
      key_t k;
      k = m.with_unit('0, 0, 32'(s % 16 == 0 ? 5 : 6 + s));
      k = m.with_unit(k, m.cfg_key_bytes * 5 / 32, 32'(s == 0 ? 1 : 2));
      m.raw_key[s][0] = k;
      m.place_stream(s, 1);
    end
    load_streams(0, 31);
    wait_l2_idle(1000);
    nest_cycles(100);
    ahb_write(REG_ERRINJ, 32'(INJ_KEY_READ));
    merge(32, 3000);
    ahb_check(REG_ERRINJ, 32'(INJ_KEY_READ), "ERRINJ after a merge whose only key reads were those of a tie");
    check_errlog(32'h0, 0, "a merge whose only key reads were those of a tie");
    random_merge(8, 4, 0, 2000);
    ahb_check(REG_ERRINJ, 32'h0, "ERRINJ after the next codeword job");
    ahb_read(REG_ERRLOG, value);
    if (value[16] !== 1'b1 || int'(value[19:17]) != CAUSE_KEY || value[15:0] !== '0 || value[31:26] !== '0) begin
      error($sformatf("key read target after a merge of ties: ERRLOG %h, expected a corrected error with cause %0d", value,
                      CAUSE_KEY));
    end else if (int'(value[25:20]) >= 8) begin
      error($sformatf("key read target after a merge of ties: ERRLOG stream %0d, not one of the merged streams", value[25:20]));
    end
    ahb_check(REG_ERRCOUNT, 32'h1, "key read target after a merge of ties: ERRCOUNT");
    clear_log();
  endtask

  // keys of stream s on line boundaries, so that a key of up to 64 bytes
  // comes back in one beat
  function automatic void align_stream(int s);
    m.stream_base[s] = {m.stream_base[s][43:6], 6'd0};
    for (int i = 0; i < m.stream_count[s]; i++) begin
      for (int b = 0; b < m.cfg_key_bytes; b++) begin
        m.memory[m.record_address(s, i) + 44'(b)] = key_byte(m.raw_key[s][i], b);
      end
    end
  endfunction

  function automatic void number_stream(int s, int count, int first, int step);
    for (int i = 0; i < count; i++) begin
      m.raw_key[s][i] = m.number_key(64'(first + i * step));
    end
    m.place_stream(s, count);
    align_stream(s);
  endfunction

  task automatic wait_corrupted(int count, int limit);
    int first_total;
    int cycles;
    first_total = l2_corrupted_total;
    cycles = 0;
    while (l2_corrupted_total < first_total + count && cycles < limit) begin
      @(negedge clk_nest);
      cycles++;
    end
    if (l2_corrupted_total < first_total + count) begin
      error($sformatf("bench: %0d of %0d bad beats delivered", l2_corrupted_total - first_total, count));
    end
  endtask

  task automatic wait_held(int count, int limit);
    int cycles;
    int waiting;
    cycles = 0;
    do begin
      @(posedge clk_nest);
      cycles++;
      waiting = 0;
      foreach (l2_pending[r]) begin
        if (l2_held[l2_pending[r].tag]) begin
          waiting++;
        end
      end
    end while ((waiting < count || l2_active) && cycles < limit);
    if (waiting < count) begin
      error($sformatf("bench: %0d of %0d held L2 requests arrived", waiting, count));
    end
  endtask

  task automatic wait_errinj(logic [31:0] expected, int tries, string what);
    logic [31:0] value;
    int count;
    count = 0;
    do begin
      ahb_read(REG_ERRINJ, value);
      count++;
    end while (value != expected && count < tries);
    m.check_register(REG_ERRINJ, value, expected, what, ncycle);
  endtask

  // three corrected errors: the replay of a step that waits for stream 0's
  // next key (NODE_READ) and the retried keys of streams 1 and 2. Stream 3's
  // key is returned just before the retries so that they end in consecutive
  // cycles, and the lag moves them past the tree's event. ERRCOUNT must count
  // three in every case, including the one where a key fetch event waits
  // behind the tree's and the second key fetch event follows it.
  task automatic held_event_case(int lag);
    logic [31:0] value;
    number_stream(0, 4, 10, 10);
    number_stream(1, 4, 100, 10);
    number_stream(2, 4, 200, 10);
    number_stream(3, 4, 300, 10);
    m.corrupt_left[1][1] = 1;
    m.corrupt_left[2][1] = 1;
    load_streams(0, 3);
    wait_l2_idle(500);
    l2_held[3:0] = 4'b1001;
    start_merge(4);
    wait_corrupted(2, 2000);
    l2_held[2:1] = 2'b11;
    wait_held(4, 2000);
    ahb_write(REG_ERRINJ, 32'(INJ_NODE_READ));
    wait_errinj(0, 20, "ERRINJ after a node read target with a step waiting");

    @(negedge clk_nest);
    l2_held[0] = 0;
    repeat (lag) @(negedge clk_nest);
    l2_held[3] = 0;
    @(negedge clk_nest);
    l2_held[2:1] = 2'b00;
    wait_merge(2000, ST_OK);

    ahb_read(REG_ERRLOG, value);
    if (value[15:0] !== '0 || value[16] !== 1'b1 || value[31:26] !== '0 ||
        !({value[19:17], value[25:20]} inside {{3'(CAUSE_NODE), 6'd0}, {3'(CAUSE_L2), 6'd1}, {3'(CAUSE_L2), 6'd2}})) begin
      error($sformatf("held events, lag %0d: ERRLOG %h, expected the first of three corrected errors", lag, value));
    end
    ahb_check(REG_ERRCOUNT, 32'd3, $sformatf("held events, lag %0d: ERRCOUNT after three corrected errors", lag));
    clear_log();
  endtask

  task automatic held_event_counts();
    l2_setup(4, 100, 0, 0);
    configure(8, 64, 0);
    for (int lag = 6; lag <= 14; lag++) begin
      held_event_case(lag);
    end
    l2_held = '0;
  endtask

  // stream-table faults of the macro model: a LOAD whose word 0 is the word
  // of a fault plusarg ({count, address}) arms the stream's word 0, and the
  // next write of that word, the commit of the stream's sentinel step, is
  // stored bad (write fault) or read back bad once (read fault)
  function automatic void place_fault_stream(int s, logic [61:0] word);
    m.random_streams(s, s, int'(word[61:44]), 0);
    m.stream_base[s] = word[43:0];
    for (int i = 0; i < m.stream_count[s]; i++) begin
      for (int b = 0; b < m.cfg_key_bytes; b++) begin
        m.memory[m.record_address(s, i) + 44'(b)] = key_byte(m.raw_key[s][i], b);
      end
    end
  endfunction

  // a record that the FIFO stores as the fault word would arm the FIFO's
  // own model
  function automatic void check_fault_records(logic [61:0] word);
    for (int k = 0; k < m.merged_count; k++) begin
      if (m.merged_data[k][61:0] == word) begin
        error($sformatf("bench: record %0d has the bits of the fault word %h", k, word));
      end
    end
  endfunction

  // Every L2 return waits, so the sentinel steps of streams 0 to 7 take the
  // eight fetch entries, stream 8 waits for one and the fetches of streams 9
  // to 11 are owed. Once the returns flow, stream 10's word 0 is read back
  // for its fetch. A bad read is read again: a stored error ends in a
  // machine check with cause 3, a single bad read in a corrected error and
  // the fetch of the right record.
  task automatic owed_fault_case(logic [61:0] word, bit stored);
    string what;
    what = stored ? "owed fetch, word 0 stored bad" : "owed fetch, word 0 read bad once";
    m.random_streams(0, 11, 3, 0);
    place_fault_stream(10, word);
    load_streams(0, 11);
    wait_l2_idle(1000);
    l2_held = '1;
    mchk_allowed = stored;
    start_merge(12);
    check_fault_records(word);
    wait_held(8, 3000);
    nest_cycles(60);
    l2_held = '0;
    wait_merge(6000, stored ? ST_MCHK : ST_OK);
    mchk_allowed = 0;
    if (stored) begin
      check_errlog(errlog_word(1, CAUSE_STREAM, 10, 0, 0, 0), 0, what);
    end else begin
      check_errlog(errlog_word(0, 0, 0, 1, CAUSE_STREAM, 10), 1, what);
    end
    $display("errors_inject: %s, %0d of %0d records out", what, m.out_count, m.merged_count);
    clear_log();
  endtask

  // Stream s's first step that pushes a record reads word 0 in S3, after it
  // has written the level-1 and level-2 nodes. The bad read replays the
  // step, which must restore both nodes first, so the records stay those of
  // a run without the fault.
  task automatic replay_fault_case(logic [61:0] word, int s, int streams);
    string what;
    what = $sformatf("replay after node writes, stream %0d of %0d", s, streams);
    m.random_streams(0, streams - 1, 6, 0);
    place_fault_stream(s, word);
    load_streams(0, streams - 1);
    start_merge(streams);
    check_fault_records(word);
    wait_merge(4000, ST_OK);
    check_errlog(errlog_word(0, 0, 0, 1, CAUSE_STREAM, s), 1, what);
    $display("errors_inject: %s, %0d records out", what, m.out_count);
    clear_log();
  endtask

  task automatic stream_table_faults();
    logic [61:0] read_word;
    logic [61:0] write_word;
    bit read_given;
    bit write_given;
    read_given = $value$plusargs("stream_table_read_fault=%h", read_word);
    write_given = $value$plusargs("stream_table_write_fault=%h", write_word);
    configure(8, 24, 0);
    if (read_given) begin
      replay_fault_case(read_word, 2, 4);
      replay_fault_case(read_word, 5, 8);
      owed_fault_case(read_word, 0);
    end
    if (write_given) begin
      owed_fault_case(write_word, 1);
    end
    if (!read_given || !write_given) begin
      $display("errors_inject: stream-table fault cases without a fault word skipped");
    end
  endtask

  task automatic test_errors_inject();
    watchdog_cycles = 40000;
    l2_setup(14, 90, 1, 0);
    sq_mode = 0;
    configure(40, 48, 0);
    inject_in_merge(INJ_NODE_READ, 0, CAUSE_NODE, 0, 0);
    inject_in_merge(INJ_KEY_READ, 0, CAUSE_KEY, 0, 0);
    inject_in_merge(INJ_NODE_WRITE, 1, CAUSE_NODE, 0, 0);
    inject_in_merge(INJ_KEY_WRITE, 1, CAUSE_KEY, 0, 0);
    inject_in_merge(INJ_STREAM_WRITE, 1, CAUSE_STREAM, 0, 0);
    inject_in_merge(INJ_FIFO_WRITE, 1, CAUSE_FIFO, 0, 1);
    inject_tie_read();
    if ($test$plusargs("held_errors")) begin
      held_event_counts();
      l2_setup(14, 90, 1, 0);
    end
    stream_table_faults();
    configure(40, 48, 0);
    random_merge(8, 8, 0, 3000);
    check_errlog(32'h0, 0, "after the injections");
  endtask

  // AHB crossing against resets

  // the ERROR window and the start of normal service after a nest reset, in
  // ns from its edges: cycle counts at the nominal clocks, else the general
  // rule in nest and fabric periods
  function automatic bit nominal_clocks();
    return nest_period_ps == 1111 && fab_period_ps == 3 * nest_period_ps + 3;
  endfunction

  function automatic real error_from_fall();
    if (nominal_clocks()) begin
      return NEST_RESET_ERROR_FROM * fab_period_ps / 1000.0;
    end
    return (3 * nest_period_ps + 3 * fab_period_ps) / 1000.0;
  endfunction

  function automatic real error_until_rise();
    if (nominal_clocks()) begin
      return NEST_RESET_ERROR_UNTIL * fab_period_ps / 1000.0;
    end
    return (35 * nest_period_ps + fab_period_ps) / 1000.0;
  endfunction

  function automatic real served_from_rise();
    if (nominal_clocks()) begin
      return NEST_RESET_SERVED_FROM * fab_period_ps / 1000.0;
    end
    return (37 * nest_period_ps + 3 * fab_period_ps) / 1000.0;
  endfunction

  function automatic bit nest_reset_released();
    return rst_nest_n && nest_rise_time >= nest_fall_time;
  endfunction

  // for an address phase sampled at time sampled, of the last nest reset
  function automatic bit must_be_error(realtime sampled);
    return sampled >= nest_fall_time + error_from_fall() &&
           (!nest_reset_released() || sampled <= nest_rise_time + error_until_rise());
  endfunction

  function automatic bit must_be_served(realtime sampled);
    return nest_reset_released() && sampled >= nest_rise_time + served_from_rise();
  endfunction

  function automatic string since_nest_reset(realtime sampled);
    return $sformatf("sampled %0.1f ns after the nest reset fell, %0.1f ns after it rose", sampled - nest_fall_time,
                     sampled - nest_rise_time);
  endfunction

  task automatic wait_nest_served();
    while (!nest_reset_released() || $realtime < nest_rise_time + served_from_rise()) begin
      @(posedge clk_fab);
    end
  endtask

  // reads of ID right after an access: each one returns ID or ends with
  // ERROR as the rule allows, until one is served
  task automatic reads_after_nest_reset(string what);
    logic [31:0] value;
    int result;
    realtime sampled;
    do begin
      u_ahb.access(0, REG_ID, 32'h0, 3'd2, value, result);
      sampled = u_ahb.address_time;
      if (result == AHB_OKAY && must_be_error(sampled)) begin
        error($sformatf("%s: read of ID %s ended with OKAY, expected ERROR", what, since_nest_reset(sampled)));
      end else if (result == AHB_OKAY && value !== ID_VALUE) begin
        error($sformatf("%s: read of ID %s returned %h", what, since_nest_reset(sampled), value));
      end else if (result != AHB_OKAY && (result != AHB_ERROR || must_be_served(sampled))) begin
        error($sformatf("%s: read of ID %s ended with %s", what, since_nest_reset(sampled), m.response_name(result)));
      end
    end while (result != AHB_OKAY && !must_be_served(sampled));
  endtask

  // a write to a nest register against a minimum-width nest reset that falls
  // nest_lead nest cycles after the write is posted (before it when
  // negative), with a minimum-width fabric reset fab_lead fabric cycles after
  // the nest reset falls when fab_lead is not negative
  task automatic crossing_case(logic [11:0] address, logic [31:0] data, logic [31:0] reset_value, int nest_lead,
                               int fab_lead);
    logic [31:0] value;
    int result;
    realtime sampled;
    bit reset_kept;
    bit new_kept;
    string what;

    what = $sformatf("write of %h to %h, nest reset %0d nest cycles after it, fabric reset %0d", data, address,
                     nest_lead, fab_lead);
    fork
      begin
        logic [31:0] unused;
        if (nest_lead < 0) begin
          nest_cycles(-nest_lead);
        end
        u_ahb.access(1, address, data, 3'd2, unused, result);
        sampled = u_ahb.address_time;
      end
      begin
        if (nest_lead > 0) begin
          nest_cycles(nest_lead);
        end
        nest_reset_pulse();
      end
      begin
        if (fab_lead >= 0) begin
          wait (!rst_nest_n);
          fab_cycles(fab_lead);
          fab_reset_pulse();
        end
      end
    join

    reads_after_nest_reset(what);
    wait_nest_served();
    ahb_read(address, value);

    // which values the register may hold: a write pending when the nest
    // reset fell is cleared by it, and one that ended with ERROR was not
    // performed
    reset_kept = 0;
    new_kept = 0;
    if (result == AHB_CANCELLED) begin
      if (fab_lead < 0) begin
        error($sformatf("%s: cancelled with no fabric reset", what));
      end
      reset_kept = 1;
      new_kept = sampled > nest_fall_time;
    end else if (result != AHB_OKAY && result != AHB_ERROR) begin
      error($sformatf("%s: %s", what, m.response_name(result)));
      reset_kept = 1;
      new_kept = 1;
    end else if (sampled < nest_fall_time) begin
      reset_kept = 1;
    end else if (must_be_error(sampled)) begin
      if (result != AHB_ERROR) begin
        error($sformatf("%s: %s, ended with %s, expected ERROR", what, since_nest_reset(sampled), m.response_name(result)));
      end
      reset_kept = 1;
    end else if (must_be_served(sampled)) begin
      if (result != AHB_OKAY) begin
        error($sformatf("%s: %s, ended with %s, expected OKAY", what, since_nest_reset(sampled), m.response_name(result)));
      end
      new_kept = 1;
    end else begin
      reset_kept = result != AHB_OKAY || sampled < nest_rise_time;
      new_kept = result == AHB_OKAY;
    end
    if (!(reset_kept && value === reset_value) && !(new_kept && value === data)) begin
      error($sformatf("%s: %s, register reads %h afterwards", what, m.response_name(result), value));
    end
  endtask

  // the model's counterexamples of the crossing at one fabric clock: a
  // write in its data phase when a minimum-width nest reset falls, writes
  // sampled from the first fabric cycle after one ends until they must be
  // served, each followed by reads at once, and a fabric reset shortly
  // after a nest reset that may meet an acknowledged write
  task automatic crossing_sweep(int step);
    int spread;
    int earliest;
    int k;
    spread = fab_period_ps / nest_period_ps;
    earliest = -$rtoi(served_from_rise() * 1000.0 / nest_period_ps) - 20;
    k = 0;
    for (int lead = earliest; lead <= 6 * spread; lead += step) begin
      if (k % 2 == 0) begin
        crossing_case(REG_CONFIG, config_word(1 + k % max_key_bytes, 1 + k, k % 4 == 0), config_reset(), lead, -1);
      end else begin
        crossing_case(REG_ERRINJ, 32'(INJ_RESERVED), 32'h0, lead, -1);
      end
      k++;
    end
    for (int lead = 0; lead <= 5 * spread; lead += step) begin
      for (int fab_lead = 0; fab_lead < 5; fab_lead++) begin
        crossing_case(REG_CONFIG, config_word(3 + k % (max_key_bytes - 8), 7 + k, k % 2), config_reset(), lead,
                      fab_lead);
        k++;
      end
    end
    m.cfg_key_bytes = max_key_bytes;
    m.cfg_stride = 128;
    m.cfg_descending = 0;
  endtask

  task automatic test_nest_reset();
    logic [31:0] value;
    int result;
    watchdog_cycles = 90000;
    l2_setup(40, 80, 1, 10);
    sq_mode = 1;
    sq_ready_percent = 80;
    configure(48, 64, 0);

    // fill the registers so that their reset shows
    ahb_write(REG_ERRINJ, 32'(INJ_RESERVED));
    m.random_streams(0, 15, 16, 6);
    m.corrupt_left[9][0] = 1;
    load_streams(0, 15);
    start_merge(16);
    wait_records(24, 3000);
    if (l2_idle()) begin
      error("bench: no L2 request outstanding when the nest reset starts");
    end

    // a CONFIG write pending when the reset falls is never performed
    fork
      begin
        logic [31:0] unused;
        u_ahb.access(1, REG_CONFIG, config_word(20, 20, 1), 3'd2, unused, result);
      end
      begin
        fab_cycles(1);
        nest_reset_on();
      end
    join
    if (result != AHB_OKAY && result != AHB_ERROR) begin
      error($sformatf("AHB write pending at the nest reset: result %0d", result));
    end

    // an access at least 4 fabric cycles into the reset ends with ERROR
    fab_cycles(5);
    ahb_read(REG_CONFIG, value, AHB_ERROR);
    nest_cycles(12);

    // stream 9 loaded again with other keys in the first cycle after the reset
    for (int i = 0; i < 16; i++) begin
      m.raw_key[9][i] = m.random_key(max_key_bytes, 0);
    end
    m.place_stream(9, 16);
    fork
      begin
        nest_reset_off();
        load(9);
      end
      begin
        // reads from the first fabric cycle after the release
        wait (rst_nest_n);
        reads_after_nest_reset("nest reset in mid-merge");
      end
    join
    wait_nest_served();
    ahb_check(REG_CONFIG, config_reset(), "CONFIG after a nest reset");
    ahb_check(REG_ERRLOG, 32'h0, "ERRLOG after a nest reset");
    ahb_check(REG_ERRCOUNT, 32'h0, "ERRCOUNT after a nest reset");
    ahb_check(REG_ERRINJ, 32'h0, "ERRINJ after a nest reset");
    ahb_check(REG_STATUS, 32'h1, "STATUS with one stream loaded after a nest reset");
    m.random_streams(0, 7, 12, 40);
    load_streams(0, 7);
    merge(10, 4000);

    // a minimum-width reset while a LOAD is carried out
    m.random_streams(0, 3, 10, 0);
    load_streams(0, 2);
    fork
      issue(OP_LOAD, 3, m.stream_base[3], m.stream_count[3], 0);
      begin
        wait (iss_valid);
        while (!(iss_valid && iss_ready)) begin
          @(negedge clk_nest);
        end
        nest_reset_on();
        repeat (7) @(posedge clk_nest);
        nest_reset_off();
      end
    join
    nest_cycles(10);
    m.random_streams(0, 5, 10, 0);
    load_streams(0, 5);
    merge(6, 3000);

    // the crossing at the stated fabric clock and at 100 MHz, where the
    // quiet period after a nest reset covers the fewest fabric edges
    crossing_sweep(1);
    configure(48, 64, 0);
    random_merge(4, 8, 0, 2000);
    fabric_period(SLOW_FAB_PERIOD_PS);
    crossing_sweep(fab_period_ps / nest_period_ps / 3);
    configure(48, 64, 0);
    random_merge(4, 8, 0, 2000);
  endtask

  // a minimum-width fabric reset at every phase of a CONFIG write, then a
  // write to ERRINJ in the first cycle after it. Its data would be a legal
  // CONFIG, so a held write that took it would show.
  task automatic fabric_reset_writes();
    logic [31:0] value;
    logic [31:0] old_config;
    logic [31:0] new_config;
    logic [31:0] unused;
    int result;
    int second_result;
    for (int phase = 0; phase < 9; phase++) begin
      old_config = config_word(m.cfg_key_bytes, m.cfg_stride, m.cfg_descending);
      new_config = config_word(10 + phase, 90 + phase, phase % 2);
      fork
        u_ahb.access(1, REG_CONFIG, new_config, 3'd2, unused, result);
        begin
          fab_cycles(phase);
          fab_reset_pulse();
        end
      join
      u_ahb.access(1, REG_ERRINJ, 32'h0000_4007, 3'd2, unused, second_result);
      if (!u_ahb.held_first) begin
        error($sformatf("fabric reset at phase %0d: hreadyout high in the first cycle after the release", phase));
      end
      if (second_result != AHB_OKAY) begin
        error($sformatf("fabric reset at phase %0d: the write after the release ended with %s", phase,
                        m.response_name(second_result)));
      end
      ahb_check(REG_ERRINJ, 32'(INJ_RESERVED), $sformatf("ERRINJ written after a fabric reset at phase %0d", phase));
      ahb_read(REG_CONFIG, value);
      if (result != AHB_OKAY && result != AHB_CANCELLED) begin
        error($sformatf("fabric reset at phase %0d: the CONFIG write ended with %s", phase, m.response_name(result)));
      end else if (value !== new_config && (result == AHB_OKAY || value !== old_config)) begin
        error($sformatf("fabric reset at phase %0d: CONFIG reads %h after a %s write of %h over %h", phase, value,
                        m.response_name(result), new_config, old_config));
      end
      ahb_write(REG_ERRINJ, 32'h0);
      configure(20 + phase, 30, 0);
    end
  endtask

  // A write whose data phase a fabric reset cuts, from a master that drives
  // other data once it is in reset. The write follows an idle bus, or has
  // its address phase in the last cycle of a read, whose acknowledge is then
  // still high so that the slave waits several edges for it. The reset falls
  // lag edges after the address phase, and the register must read back its
  // old value or the written one.
  task automatic cut_write_case(logic [11:0] address, logic [31:0] old_value, logic [31:0] data, logic [31:0] other,
                                bit after_read, int lag);
    logic [31:0] value;
    longint address_count;
    int result;
    string bus;
    string what;
    bus = after_read ? "right behind a read" : "on an idle bus";
    what = $sformatf("write of %h to %h %s, fabric reset %0d edges after its address phase", data, address, bus, lag);
    ahb_write(address, old_value);
    fab_cycles(6);
    u_ahb.reset_data = other;
    address_count = u_ahb.addresses + (after_read ? 2 : 1);
    fork
      begin
        logic [31:0] unused;
        logic [31:0] read_value;
        int read_result;
        if (after_read) begin
          u_ahb.access_pair(0, REG_ID, 32'h0, 1, address, data, read_value, unused, read_result, result);
        end else begin
          u_ahb.access(1, address, data, 3'd2, unused, result);
        end
      end
      begin
        while (u_ahb.addresses < address_count) begin
          @(posedge clk_fab);
        end
        fab_cycles(lag);
        #((fab_period_ps / 4) * 1ps);
        rst_fab_n = 1'b0;
        fab_fall_cycle = fcycle;
      end
    join
    fab_cycles(8);
    fab_reset_off();
    ahb_read(address, value);
    if (result != AHB_CANCELLED) begin
      error($sformatf("bench: %s ended with %s before the reset", what, m.response_name(result)));
    end
    if (value !== old_value && value !== data) begin
      error($sformatf("%s: register reads %h, expected %h or %h (the master drove %h in reset)", what, value, old_value,
                      data, other));
    end
  endtask

  task automatic cut_writes();
    logic [31:0] config_other;
    config_other = config_word(key_length(82), 16'h29CA, 0);
    u_ahb.reset_data_on = 1;
    for (int after_read = 0; after_read < 2; after_read++) begin
      for (int lag = 0; lag < 4; lag++) begin
        cut_write_case(REG_CONFIG, config_reset(), config_word(1, 16'hC7, 0), config_other, after_read, lag);
        cut_write_case(REG_ERRINJ, 32'h0, 32'h0, 32'h0029_CA54, after_read, lag);
      end
    end
    u_ahb.reset_data_on = 0;
    ahb_write(REG_ERRINJ, 32'h0);
  endtask

  task automatic test_fab_reset();
    logic [31:0] value;
    logic [31:0] old_config;
    logic [31:0] new_config;
    int result;
    int cancelled_result;
    int delays [6] = '{0, 1, 2, 3, 5, 8};
    watchdog_cycles = 40000;
    l2_setup(16, 80, 1, 10);
    sq_mode = 0;
    configure(40, 64, 0);

    // a fabric reset at several points of an access, then an access in the first cycle after it
    for (int k = 0; k < 6; k++) begin
      bit write;
      old_config = config_word(m.cfg_key_bytes, m.cfg_stride, m.cfg_descending);
      new_config = config_word(8 + 4 * k, 64 + k, k % 2);
      write = k % 3 != 2;
      fork
        begin
          logic [31:0] unused;
          u_ahb.access(write, write ? REG_CONFIG : REG_ERRCOUNT, new_config, 3'd2, unused, result);
        end
        begin
          fab_cycles(delays[k]);
          fab_reset_on();
        end
      join
      if (result != AHB_CANCELLED && result != AHB_OKAY) begin
        error($sformatf("fabric reset %0d: the access before it ended with %0d", k, result));
      end
      cancelled_result = result;
      fab_cycles(8 + k);
      fab_reset_off();
      u_ahb.access(0, REG_CONFIG, 32'h0, 3'd2, value, result);
      if (!u_ahb.held_first) begin
        error($sformatf("fabric reset %0d: hreadyout high in the first cycle after the release", k));
      end
      if (result != AHB_OKAY) begin
        error($sformatf("fabric reset %0d: the access after the release ended with %0d", k, result));
      end else if (write && cancelled_result == AHB_OKAY && value !== new_config) begin
        error($sformatf("fabric reset %0d: CONFIG reads %h after a completed write of %h", k, value, new_config));
      end else if (value !== old_config && !(write && value === new_config)) begin
        error($sformatf("fabric reset %0d: CONFIG reads %h, expected %h%s", k, value, old_config,
                        write ? $sformatf(" or %h", new_config) : ""));
      end
      configure(24 + k, 40, 0);
      ahb_check(REG_CONFIG, config_word(24 + k, 40, 0), "CONFIG written after a fabric reset");
    end

    // a fabric reset during a read in mid-merge
    configure(40, 64, 0);
    m.random_streams(0, 15, 16, 10);
    load_streams(0, 15);
    sq_mode = 1;
    sq_ready_percent = 50;
    start_merge(16);
    wait_records(30, 3000);
    fork
      begin
        logic [31:0] unused;
        u_ahb.access(0, REG_STATUS, 32'h0, 3'd2, unused, result);
      end
      begin
        fab_cycles(2);
        fab_reset_on();
      end
    join
    fab_cycles(9);
    fab_reset_off();
    u_ahb.access(0, REG_STATUS, 32'h0, 3'd2, value, result);
    if (!u_ahb.held_first) begin
      error("fabric reset in mid-merge: hreadyout high in the first cycle after the release");
    end
    if (result != AHB_OKAY || value !== 32'h3) begin
      error($sformatf("fabric reset in mid-merge: STATUS %h with result %0d, expected 3 with OKAY", value, result));
    end
    ahb_check(REG_CONFIG, config_word(40, 64, 0), "CONFIG after a fabric reset in mid-merge");
    ahb_write(REG_CONFIG, config_word(16, 16, 0), AHB_ERROR);
    wait_merge(6000, ST_OK);

    // a write in the first cycle after a fabric reset
    fab_reset_on();
    fab_cycles(8);
    fab_reset_off();
    ahb_write(REG_ERRINJ, 32'(INJ_RESERVED));
    if (!u_ahb.held_first) begin
      error("hreadyout high in the first cycle after a fabric reset");
    end
    ahb_check(REG_ERRINJ, 32'(INJ_RESERVED), "ERRINJ written in the first cycle after a fabric reset");
    ahb_write(REG_ERRINJ, 32'h0);
    ahb_check(REG_CONFIG, config_word(40, 64, 0), "CONFIG after the fabric resets");

    // writes cut before the slave has taken their data
    if ($test$plusargs("cut_writes")) begin
      cut_writes();
      configure(40, 64, 0);
    end

    // writes against minimum-width fabric resets at the stated clock and at 100 MHz
    fabric_reset_writes();
    fabric_period(SLOW_FAB_PERIOD_PS);
    fabric_reset_writes();
    random_merge(4, 8, 0, 2000);
  endtask

  // Streams 0 to 2 hold one, two and three keys of zeros, and streams 3 to
  // last_loaded are loaded empty. Every stream of the merge above stream 2
  // still holds its start key, which equals the zero keys, so it sorts after
  // the last record. Descending merges use keys of 0xFF bytes, which code
  // the same. With abort set, an ABORT is presented in the cycle after the
  // store queue takes the last record.
  task automatic last_record_case(int streams, int last_loaded, bit descending, bit abort);
    string what;
    what = $sformatf("merge of %0d streams, %0d loaded", streams, last_loaded + 1);
    if (descending) begin
      what = {what, ", descending"};
    end
    if (abort) begin
      what = {what, ", ABORT after the last record"};
    end
    configure(8, 128, descending);
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i <= s; i++) begin
        m.raw_key[s][i] = descending ? m.number_key(64'hFFFF_FFFF_FFFF_FFFF) : '0;
      end
      m.place_stream(s, s + 1);
    end
    for (int s = 3; s <= last_loaded; s++) begin
      m.place_stream(s, 0);
    end
    load_streams(0, last_loaded);
    end_watch = 1;
    end_last_cycle = -1;
    end_reported = 0;
    start_merge(streams);
    if (abort) begin
      for (int c = 0; c < 2000 && m.out_count < m.merged_count; c++) begin
        @(posedge clk_nest);
      end
      issue(OP_ABORT, 0, 44'h0, 0, 0);
      if (taken_cycle != end_last_cycle + 1) begin
        error($sformatf("%s: the ABORT was taken %0d cycles after the store queue took the last record, expected 1",
                        what, taken_cycle - end_last_cycle));
      end
    end
    wait_merge(2000, ST_OK);
    if (abort) begin
      wait_simple(2000);
    end
    end_watch = 0;
    $display("abort: %s, %0d records, iss_done %0d cycles after the last record", what, m.out_count,
             merge_done_cycle - end_last_cycle);
  endtask

  task automatic last_record_cases();
    l2_setup(WORKLOAD_L2_LATENCY, 100, 0, 0);
    sq_mode = 0;
    for (int abort = 0; abort < 2; abort++) begin
      last_record_case(4, 3, 0, abort);
      last_record_case(4, 2, 0, abort);
      last_record_case(8, 7, 0, abort);
      last_record_case(4, 3, 1, abort);
    end
  endtask

  task automatic test_abort();
    int taken_before;
    watchdog_cycles = 40000;
    l2_setup(40, 70, 1, 10);
    sq_mode = 1;
    sq_ready_percent = 70;
    configure(24, 32, 0);

    // rejected operations change nothing
    m.random_streams(0, 7, 20, 4);
    operation(OP_LOAD, 3, 1);
    operation(OP_LOAD, 3, 0);
    operation(OP_LOAD, 3, 0);
    operation(OP_RESERVED, 3, 0);
    operation(OP_MERGE, 5, 1);
    operation(OP_ABORT, 0, 1);
    ahb_check(REG_STATUS, 32'h1, "STATUS with a stream loaded after rejected operations");

    // an ABORT with no merge drops the loaded streams once the L2 has drained
    load(4);
    load(5);
    operation(OP_ABORT, 0, 0);
    ahb_check(REG_STATUS, 32'h0, "STATUS after an ABORT with no merge");
    merge(6, 300);

    // operations taken during a merge are rejected and the merge runs on
    m.random_streams(0, 7, 20, 4);
    load_streams(0, 7);
    start_merge(8);
    wait_records(10, 2000);
    operation(OP_LOAD, 2, 0);
    operation(OP_LOAD, 20, 0);
    operation(OP_MERGE, 7, 0);
    operation(OP_RESERVED, 0, 0);
    operation(OP_ABORT, 0, 1);
    ahb_check(REG_STATUS, 32'h3, "STATUS during a merge");
    wait_merge(6000, ST_OK);

    // ABORT in mid-merge with the store queue ready
    m.random_streams(0, 7, 20, 4);
    load_streams(0, 7);
    start_merge(8);
    wait_records(40, 3000);
    issue(OP_ABORT, 0, 44'h0, 0, 0);
    wait_merge(3000, ST_ABORTED);
    if (m.out_count >= m.merged_count) begin
      error("the aborted merge gave every record");
    end

    // ABORT while the store queue holds records back, after which only the
    // record on the port may leave
    m.random_streams(0, 7, 20, 4);
    load_streams(0, 7);
    start_merge(8);
    wait_records(30, 3000);
    sq_mode = 2;
    nest_cycles(200);
    issue(OP_ABORT, 0, 44'h0, 0, 0);
    stop_strict = 1;
    taken_before = m.out_count;
    nest_cycles(16);
    sq_mode = 0;
    wait_merge(3000, ST_ABORTED);
    nest_cycles(20);
    if (m.out_count > taken_before + 1) begin
      error($sformatf("%0d records left after the ABORT was taken", m.out_count - taken_before));
    end
    ahb_check(REG_STATUS, 32'h0, "STATUS after an aborted merge");

    // ABORTs at every phase of a record's way to the port, with the store
    // queue ready and the L2 fast, so that no request may be outstanding
    // when the merge stops; nothing may be presented after the completion
    l2_setup(1, 100, 0, 0);
    sq_mode = 0;
    for (int delay = 0; delay < 24; delay++) begin
      m.random_streams(0, 1, 12, 0);
      load_streams(0, 1);
      start_merge(2);
      wait_records(4, 2000);
      nest_cycles(delay);
      issue(OP_ABORT, 0, 44'h0, 0, 0);
      wait_merge(2000, ST_ABORTED);
      nest_cycles(4);
    end

    // the end of a merge whose last stream never starts
    if ($test$plusargs("after_last_record")) begin
      last_record_cases();
      configure(24, 32, 0);
    end

    // a full merge afterwards
    l2_setup(40, 70, 1, 10);
    sq_mode = 1;
    random_merge(8, 20, 4, 6000);
  endtask

  task automatic ahb_pair(bit first_write, logic [11:0] first_address, logic [31:0] first_wdata, bit second_write,
                          logic [11:0] second_address, logic [31:0] second_wdata, int first_expected,
                          int second_expected, output logic [31:0] first_data, output logic [31:0] second_data);
    int first_result;
    int second_result;
    u_ahb.access_pair(first_write, first_address, first_wdata, second_write, second_address, second_wdata, first_data,
                      second_data, first_result, second_result);
    if (first_result != first_expected || second_result != second_expected) begin
      error($sformatf("back to back %s of %h and %s of %h: %s and %s, expected %s and %s", first_write ? "write" : "read",
                      first_address, second_write ? "write" : "read", second_address, m.response_name(first_result),
                      m.response_name(second_result), m.response_name(first_expected), m.response_name(second_expected)));
    end
  endtask

  // KEY_READ is spent on the codeword job of stream 0's first key, which the
  // L2 returns delay nest cycles after a falling edge of clk_fab. A write of
  // NODE_READ is posted a fixed number of fabric cycles after the same edge.
  // Across the sweep the return moves over the write's arrival, so that one
  // point puts the write into the cycle in which KEY_READ is spent. NODE_READ
  // must stay and then apply to the first step of a merge.
  task automatic errinj_overwrite_case(int delay, output bit spent);
    logic [31:0] target;
    logic [31:0] log_word;
    logic [31:0] count;
    string what;
    string outcome;
    what = $sformatf("NODE_READ written over KEY_READ, key returned at %0d", delay);
    m.random_streams(0, 1, 3, 0);
    ahb_write(REG_ERRINJ, 32'(INJ_KEY_READ));
    l2_held[0] = 1;
    load(0);
    wait_held(1, 500);
    @(negedge clk_fab);
    fork
      begin
        fab_cycles(ERRINJ_WRITE_AFTER);
        ahb_write(REG_ERRINJ, 32'(INJ_NODE_READ));
      end
      begin
        repeat (delay) @(negedge clk_nest);
        l2_held[0] = 0;
      end
    join
    wait_l2_idle(500);
    nest_cycles(40);
    ahb_read(REG_ERRINJ, target);
    ahb_read(REG_ERRCOUNT, count);
    ahb_read(REG_ERRLOG, log_word);
    spent = count != 0;
    outcome = "replaced";
    if (spent) begin
      outcome = "spent";
    end
    $display("registers: %s: KEY_READ %s, ERRINJ %0d", what, outcome, target);
    m.check_register(REG_ERRINJ, target, 32'(INJ_NODE_READ), what, ncycle);
    if (!(count == 0 && log_word == 0) && !(count == 1 && log_word == errlog_word(0, 0, 0, 1, CAUSE_KEY, 0))) begin
      error($sformatf("%s: ERRLOG %h and ERRCOUNT %0d, expected nothing or one corrected error with cause %0d", what,
                      log_word, count, CAUSE_KEY));
    end

    // the new target's own event
    load(1);
    merge(2, 1000);
    ahb_check(REG_ERRINJ, 32'h0, {what, ": ERRINJ after the merge"});
    ahb_check(REG_ERRCOUNT, count + 1, {what, ": ERRCOUNT after the merge"});
    if (spent) begin
      ahb_check(REG_ERRLOG, log_word, {what, ": ERRLOG after the merge"});
    end else begin
      ahb_read(REG_ERRLOG, log_word);
      if (log_word[15:0] !== '0 || log_word[19:16] !== {3'(CAUSE_NODE), 1'b1} || log_word[31:21] !== '0) begin
        error($sformatf("%s: ERRLOG %h after the merge, expected a corrected error with cause %0d", what, log_word,
                        CAUSE_NODE));
      end
    end
    clear_log();
  endtask

  task automatic errinj_overwrite_sweep();
    int spent_count;
    int replaced_count;
    bit spent;
    watchdog_cycles += 40000;
    l2_setup(1, 100, 0, 0);
    configure(8, 64, 0);
    spent_count = 0;
    replaced_count = 0;
    for (int delay = ERRINJ_SWEEP_FIRST; delay <= ERRINJ_SWEEP_LAST; delay++) begin
      errinj_overwrite_case(delay, spent);
      if (spent) begin
        spent_count++;
      end else begin
        replaced_count++;
      end
    end
    if (spent_count == 0 || replaced_count == 0) begin
      error($sformatf("bench: KEY_READ spent at %0d and replaced at %0d points, the sweep misses the cycle of spending",
                      spent_count, replaced_count));
    end
  endtask

  // KEY_READ is written again on the timing of the NODE_READ case above, so
  // that one point puts the second write into the cycle in which the first
  // target is spent. The first target corrupts the first read of stream 0's
  // codeword job. Written after that read, the second target must stay and
  // corrupt the next read for a codeword, which is the repeated compare (a
  // machine check) or, when written after it, the job of a later key. Written
  // before that read, both writes make one injection. The outcome is returned
  // as 0 (kept for a later job), 1 (repeated compare) or 2 (one injection).
  task automatic errinj_same_unit_case(int delay, output int outcome);
    logic [31:0] target;
    logic [31:0] log_word;
    logic [31:0] count;
    int mchk_before;
    string what;
    what = $sformatf("KEY_READ written again as KEY_READ is spent, key returned at %0d", delay);
    m.random_streams(0, 1, 3, 0);
    ahb_write(REG_ERRINJ, 32'(INJ_KEY_READ));
    l2_held[0] = 1;
    load(0);
    wait_held(1, 500);
    mchk_before = mchk_count;
    mchk_allowed = 1;
    @(negedge clk_fab);
    fork
      begin
        fab_cycles(ERRINJ_WRITE_AFTER);
        ahb_write(REG_ERRINJ, 32'(INJ_KEY_READ));
      end
      begin
        repeat (delay) @(negedge clk_nest);
        l2_held[0] = 0;
      end
    join
    wait_l2_idle(500);
    nest_cycles(40);
    mchk_allowed = 0;
    ahb_read(REG_ERRINJ, target);
    ahb_read(REG_ERRCOUNT, count);
    ahb_read(REG_ERRLOG, log_word);

    if (mchk_count != mchk_before) begin
      outcome = 1;
      if (mchk_count != mchk_before + 1 || target != 0 || count != 0 ||
          log_word != errlog_word(1, CAUSE_KEY, 0, 0, 0, 0)) begin
        error($sformatf("%s: %0d machine checks, ERRINJ %0d, ERRCOUNT %0d, ERRLOG %h; expected one machine check with cause %0d of stream 0 and ERRINJ 0",
                        what, mchk_count - mchk_before, target, count, log_word, CAUSE_KEY));
      end
    end else begin
      outcome = target == 0 ? 2 : 0;
      if (target != 0 && target != INJ_KEY_READ) begin
        error($sformatf("%s: ERRINJ reads %0d, expected %0d or 0", what, target, INJ_KEY_READ));
      end
      if (count != 1 || log_word != errlog_word(0, 0, 0, 1, CAUSE_KEY, 0)) begin
        error($sformatf("%s: ERRLOG %h and ERRCOUNT %0d, expected one corrected error with cause %0d of stream 0", what,
                        log_word, count, CAUSE_KEY));
      end
    end
    $display("registers: %s: ERRINJ %0d, ERRCOUNT %0d, ERRLOG %h, %0s", what, target, count, log_word,
             outcome == 0 ? "second target kept" : outcome == 1 ? "second target on the repeated compare" : "one injection");
    clear_log();

    // the kept target's own event
    if (!m.stream_loaded[0]) begin
      load(0);
    end
    load(1);
    merge(2, 1000);
    ahb_check(REG_ERRINJ, 32'h0, {what, ": ERRINJ after the merge"});
    if (outcome == 0) begin
      ahb_read(REG_ERRLOG, log_word);
      if (log_word[15:0] !== '0 || log_word[19:16] !== {3'(CAUSE_KEY), 1'b1} || log_word[31:21] !== '0) begin
        error($sformatf("%s: ERRLOG %h after the merge, expected a corrected error with cause %0d", what, log_word,
                        CAUSE_KEY));
      end
      ahb_check(REG_ERRCOUNT, 32'h1, {what, ": ERRCOUNT after the merge"});
    end else begin
      check_errlog(32'h0, 0, {what, ": after the merge"});
    end
    clear_log();
  endtask

  // as the key returns later, the second write moves from after the
  // repeated compare to before the first read, so the outcomes come in the
  // order 0, 1, 2 and never go back
  task automatic errinj_same_unit_sweep();
    int outcome;
    int last;
    int seen [3];
    watchdog_cycles += 50000;
    l2_setup(1, 100, 0, 0);
    configure(8, 64, 0);
    last = 0;
    seen = '{0, 0, 0};
    for (int delay = ERRINJ_SWEEP_FIRST; delay <= ERRINJ_SWEEP_LAST; delay++) begin
      errinj_same_unit_case(delay, outcome);
      if (outcome < last) begin
        error($sformatf("KEY_READ written again, key returned at %0d: outcome %0d after outcome %0d at an earlier return",
                        delay, outcome, last));
      end
      last = outcome;
      seen[outcome]++;
    end
    $display("registers: KEY_READ written again: kept at %0d, on the repeated compare at %0d, one injection at %0d points",
             seen[0], seen[1], seen[2]);
    if (seen[0] + seen[1] == 0 || seen[2] == 0) begin
      error("bench: the sweep of KEY_READ written again misses the cycle of spending");
    end
  endtask

  // Stream 0's codeword is stored with bad parity (STREAM_WRITE), so the
  // step that waits for it raises a machine check with cause 3, and the
  // retried keys of streams 1 and 2 end in consecutive cycles. The lag moves
  // them over the tree's event, so that at one lag the first key fetch event
  // waits behind the tree's and the second arrives while it waits. The
  // corrected entry must hold the first in every case.
  task automatic errlog_first_case(int lag, output int corrected);
    logic [31:0] value;
    logic [31:0] count;
    int first;
    string what;
    what = $sformatf("two key fetch events behind a machine check, lag %0d", lag);
    number_stream(0, 4, 10, 10);
    number_stream(1, 4, 100, 10);
    number_stream(2, 4, 200, 10);
    number_stream(3, 4, 300, 10);
    m.corrupt_left[1][1] = 1;
    m.corrupt_left[2][1] = 1;
    load_streams(0, 3);
    wait_l2_idle(500);
    l2_held[3:0] = 4'b1001;
    mchk_allowed = 1;
    start_merge(4);
    wait_corrupted(2, 2000);
    l2_held[2:1] = 2'b11;
    wait_held(4, 2000);
    ahb_write(REG_ERRINJ, 32'(INJ_STREAM_WRITE));

    @(negedge clk_nest);
    l2_held[0] = 0;
    repeat (lag) @(negedge clk_nest);
    l2_held[3] = 0;
    @(negedge clk_nest);
    l2_finished.delete();
    l2_held[2:1] = 2'b00;
    wait_merge(3000, ST_MCHK);
    mchk_allowed = 0;

    first = -1;
    foreach (l2_finished[i]) begin
      if (first < 0 && l2_finished[i] inside {1, 2}) begin
        first = l2_finished[i];
      end
    end
    ahb_read(REG_ERRCOUNT, count);
    ahb_read(REG_ERRLOG, value);
    corrected = int'(count);
    $display("registers: %s: ERRLOG %h, ERRCOUNT %0d, first retry of stream %0d", what, value, count, first);
    if (value[9:0] !== errlog_word(1, CAUSE_STREAM, 0, 0, 0, 0)) begin
      error($sformatf("%s: ERRLOG %h, expected the machine check with cause %0d of stream 0", what, value, CAUSE_STREAM));
    end
    if (count > 2) begin
      error($sformatf("%s: ERRCOUNT %0d after two corrected errors at most", what, count));
    end else if (count == 0 && value[31:16] !== '0) begin
      error($sformatf("%s: ERRLOG %h with ERRCOUNT 0", what, value));
    end else if (count > 0 && value[31:16] !== errlog_word(0, 0, 0, 1, CAUSE_L2, first) >> 16) begin
      error($sformatf("%s: ERRLOG %h, expected the corrected error of stream %0d, the first of the unit", what, value,
                      first));
    end
    ahb_check(REG_ERRINJ, 32'h0, {what, ": ERRINJ"});
    clear_log();
  endtask

  task automatic errlog_first_sweep();
    int corrected;
    int both;
    watchdog_cycles += 40000;
    l2_setup(4, 100, 0, 0);
    configure(8, 64, 0);
    both = 0;
    for (int lag = ERRLOG_SWEEP_FIRST; lag <= ERRLOG_SWEEP_LAST; lag++) begin
      errlog_first_case(lag, corrected);
      if (corrected == 2) begin
        both++;
      end
    end
    if (both == 0) begin
      error("bench: no lag logged both key fetch events before the machine check");
    end
    l2_held = '0;
    l2_setup(10, 100, 0, 0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    watchdog_cycles = 30000;
    l2_setup(10, 100, 0, 0);
    sq_mode = 0;

    // reset values
    ahb_check(REG_ID, ID_VALUE, "ID");
    ahb_check(REG_CONFIG, config_reset(), "CONFIG reset value");
    ahb_check(REG_STATUS, 32'h0, "STATUS reset value");
    ahb_check(REG_ERRLOG, 32'h0, "ERRLOG reset value");
    ahb_check(REG_ERRCOUNT, 32'h0, "ERRCOUNT reset value");
    ahb_check(REG_ERRINJ, 32'h0, "ERRINJ reset value");

    // CONFIG limits
    ahb_write(REG_CONFIG, config_word(1, 1, 1));
    ahb_check(REG_CONFIG, config_word(1, 1, 1), "CONFIG smallest values");
    ahb_write(REG_CONFIG, config_word(max_key_bytes, 65535, 0));
    ahb_check(REG_CONFIG, config_word(max_key_bytes, 65535, 0), "CONFIG largest values");
    ahb_write(REG_CONFIG, config_word(0, 64, 0), AHB_ERROR);
    ahb_write(REG_CONFIG, config_word(max_key_bytes + 1, 64, 0), AHB_ERROR);
    ahb_write(REG_CONFIG, config_word(255, 64, 1), AHB_ERROR);
    ahb_write(REG_CONFIG, config_word(64, 0, 1), AHB_ERROR);
    ahb_check(REG_CONFIG, config_word(max_key_bytes, 65535, 0), "CONFIG after rejected writes");
    ahb_write(REG_CONFIG, 32'hFE00_0000 | config_word(36, 300, 1));
    ahb_check(REG_CONFIG, config_word(36, 300, 1), "CONFIG with unnamed bits written");

    // read-only and write-1-to-clear registers
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_check(REG_ID, ID_VALUE, "ID after a write");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_check(REG_STATUS, 32'h0, "STATUS after a write");
    ahb_write(REG_ERRLOG, 32'hFFFF_FFFF);
    ahb_check(REG_ERRLOG, 32'h0, "ERRLOG after a write");
    ahb_write(REG_ERRCOUNT, 32'h1234_5678);
    ahb_check(REG_ERRCOUNT, 32'h0, "ERRCOUNT after a write");
    ahb_write(REG_ERRINJ, 32'hFFFF_FFF8 | 32'(INJ_RESERVED));
    ahb_check(REG_ERRINJ, 32'(INJ_RESERVED), "ERRINJ with the reserved target");

    // size and address errors change nothing
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb(1, REG_CONFIG, config_word(12, 12, 0), 3'(size), AHB_ERROR, value);
        ahb(0, REG_ID, 32'h0, 3'(size), AHB_ERROR, value);
      end
    end
    ahb_check(REG_CONFIG, config_word(36, 300, 1), "CONFIG after writes of the wrong size");
    begin
      logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
      for (int i = 0; i < 6; i++) begin
        ahb_read(unmapped[i], value, AHB_ERROR);
        ahb_write(unmapped[i], 32'h0000_0011, AHB_ERROR);
      end
    end
    ahb_check(REG_CONFIG, config_word(36, 300, 1), "CONFIG after unmapped writes");
    ahb_check(REG_ERRINJ, 32'(INJ_RESERVED), "ERRINJ after unmapped writes");

    // transfers back to back are performed one at a time, in bus order
    begin
      logic [31:0] first;
      logic [31:0] second;
      ahb_pair(1, REG_CONFIG, config_word(52, 700, 1), 0, REG_CONFIG, 32'h0, AHB_OKAY, AHB_OKAY, first, second);
      m.check_register(REG_CONFIG, second, config_word(52, 700, 1), "CONFIG read right after its write", ncycle);
      ahb_pair(0, REG_CONFIG, 32'h0, 1, REG_CONFIG, config_word(16, 24, 0), AHB_OKAY, AHB_OKAY, first, second);
      m.check_register(REG_CONFIG, first, config_word(52, 700, 1), "CONFIG read right before a write", ncycle);
      ahb_pair(0, REG_ID, 32'h0, 0, REG_CONFIG, 32'h0, AHB_OKAY, AHB_OKAY, first, second);
      m.check_register(REG_ID, first, ID_VALUE, "ID read right before another read", ncycle);
      m.check_register(REG_CONFIG, second, config_word(16, 24, 0), "CONFIG read right after another read", ncycle);
      ahb_pair(1, REG_ERRINJ, 32'h0, 0, 12'h018, 32'h0, AHB_OKAY, AHB_ERROR, first, second);
      ahb_check(REG_ERRINJ, 32'h0, "ERRINJ written right before an unmapped read");
      ahb_pair(0, 12'h01C, 32'h0, 1, REG_ERRINJ, 32'(INJ_RESERVED), AHB_ERROR, AHB_OKAY, first, second);
      ahb_check(REG_ERRINJ, 32'(INJ_RESERVED), "ERRINJ written right after an unmapped read");
      ahb_pair(1, REG_CONFIG, config_word(0, 64, 0), 0, REG_CONFIG, 32'h0, AHB_ERROR, AHB_OKAY, first, second);
      m.check_register(REG_CONFIG, second, config_word(16, 24, 0), "CONFIG read right after a refused write", ncycle);
    end

    // CONFIG locked while busy, target 7 never applied
    configure(20, 24, 0);
    m.random_streams(0, 3, 12, 0);
    load_streams(0, 3);
    ahb_check(REG_STATUS, 32'h1, "STATUS with streams loaded");
    ahb_write(REG_CONFIG, config_word(64, 64, 0), AHB_ERROR);
    sq_mode = 2;
    start_merge(4);
    nest_cycles(100);
    ahb_check(REG_STATUS, 32'h3, "STATUS during a merge");
    ahb_write(REG_CONFIG, config_word(64, 64, 0), AHB_ERROR);
    ahb_check(REG_CONFIG, config_word(20, 24, 0), "CONFIG after writes while busy");
    sq_mode = 0;
    wait_merge(2000, ST_OK);
    ahb_check(REG_STATUS, 32'h0, "STATUS after the merge");
    ahb_check(REG_ERRINJ, 32'(INJ_RESERVED), "ERRINJ after a merge with the reserved target");
    ahb_check(REG_ERRLOG, 32'h0, "ERRLOG after a merge with the reserved target");
    ahb_write(REG_ERRINJ, 32'h0);
    configure(64, 64, 0);
    ahb_check(REG_CONFIG, config_word(64, 64, 0), "CONFIG written after the merge");

    // a target written over one being spent, the first of two waiting events,
    // and a target written again as it is spent
    if ($test$plusargs("errinj_overwrite")) begin
      errinj_overwrite_sweep();
    end
    if ($test$plusargs("errlog_first")) begin
      errlog_first_sweep();
    end
    if ($test$plusargs("errinj_same_unit")) begin
      errinj_same_unit_sweep();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("key_bytes=%d", max_key_bytes)) begin
      max_key_bytes = 128;
    end
    random_l2 = 64'hC2B2_AE3D_27D4_EB4F ^ 64'(seed);
    random_sq = 64'h1656_67B1_9E37_79F9 ^ 64'(seed);
    m = new(seed);
    m.test_name = test_name;
    m.cfg_key_bytes = max_key_bytes;
    power_on_reset();
    case (test_name)
      "workload":       test_workload();
      "ties":           test_ties();
      "keysets":        test_keysets();
      "streams":        test_streams();
      "presorted":      test_presorted();
      "backpressure":   test_backpressure();
      "errors_l2":      test_errors_l2();
      "errors_inject":  test_errors_inject();
      "nest_reset":     test_nest_reset();
      "fab_reset":      test_fab_reset();
      "abort":          test_abort();
      "registers":      test_registers();
      default:          error($sformatf("unknown test %s", test_name));
    endcase
    nest_cycles(20);
    if (merge_open || simple_expect >= 0) begin
      error("an operation is still open at the end of the run");
    end
    finish_run();
  end

endmodule
