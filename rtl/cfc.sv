module cfc #(
    parameter int KEY_BYTES = 128
) (
    input  logic         clk_nest,
    input  logic         clk_fab,
    input  logic         rst_nest_n,
    input  logic         rst_fab_n,

    input  logic         scan_en,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out,

    output logic         l2_req_valid,
    input  logic         l2_req_ready,
    output logic [37:0]  l2_req_line,
    output logic [1:0]   l2_req_count,
    output logic [5:0]   l2_req_tag,
    input  logic         l2_rsp_valid,
    output logic         l2_rsp_ready,
    input  logic [511:0] l2_rsp_data,
    input  logic [63:0]  l2_rsp_par,
    input  logic [5:0]   l2_rsp_tag,

    input  logic         iss_valid,
    output logic         iss_ready,
    input  logic [1:0]   iss_op,
    input  logic [5:0]   iss_stream,
    input  logic [43:0]  iss_addr,
    input  logic [17:0]  iss_count,
    input  logic         iss_par,
    output logic         iss_done,
    output logic [1:0]   iss_status,
    output logic         iss_mchk,

    output logic         sq_valid,
    input  logic         sq_ready,
    output logic [127:0] sq_data,
    output logic [15:0]  sq_par,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic nest_rst_n;
  logic fab_rst_n;

  cfc_reset_sync u_nest_reset (
      .clk        (clk_nest),
      .rst_async_n(rst_nest_n),
      .rst_n      (nest_rst_n)
  );

  cfc_reset_sync u_fab_reset (
      .clk        (clk_fab),
      .rst_async_n(rst_fab_n),
      .rst_n      (fab_rst_n)
  );

  // configuration and error injection
  logic [7:0]  cfg_key_bytes;
  logic [5:0]  cfg_key_units;
  logic [15:0] cfg_stride;
  logic        cfg_descending;
  logic [2:0]  inj_target;
  logic        inj_fired;
  logic        tree_inj_fired;
  logic        fetch_inj_fired;
  logic        compare_inj_fired;
  logic        output_inj_fired;

  assign inj_fired = tree_inj_fired | fetch_inj_fired | compare_inj_fired | output_inj_fired;

  // error events of the units
  logic       tree_err_corr;
  logic       tree_err_fatal;
  logic [2:0] tree_err_cause;
  logic [5:0] tree_err_stream;
  logic       fetch_err_corr;
  logic       fetch_err_fatal;
  logic [5:0] fetch_err_stream;
  logic       compare_err_corr;
  logic       compare_err_fatal;
  logic [5:0] compare_err_stream;
  logic       output_err_corr;
  logic       output_err_fatal;

  logic       log_valid;
  logic       log_fatal;
  logic [2:0] log_cause;
  logic [5:0] log_stream;
  logic [2:0] log_corrected;

  // operation control
  logic        busy;
  logic        merging;
  logic        flush;
  logic [63:0] loaded;
  logic        merge_start;
  logic [6:0]  merge_streams;
  logic        tree_done;
  logic        fetch_idle;
  logic        fifo_empty;

  logic        ld_valid;
  logic        ld_ready;
  logic [5:0]  ld_stream;
  logic [43:0] ld_addr;
  logic [17:0] ld_count;

  logic        fr_load_valid;
  logic        fr_load_ready;
  logic [5:0]  fr_load_stream;
  logic [43:0] fr_load_addr;

  // tree, stream table and FIFO
  logic        fr_tree_valid;
  logic        fr_tree_ready;
  logic [5:0]  fr_tree_stream;
  logic [43:0] fr_tree_addr;

  logic        st_req;
  logic        st_we;
  logic [6:0]  st_addr;
  logic [62:0] st_wdata;
  logic        st_write_due;
  logic [63:0] st_rdata;

  logic         fifo_push;
  logic         fifo_room;
  logic [111:0] fifo_payload;

  logic [63:0] cur_slot;

  // tie compare
  logic        tie_valid;
  logic        tie_ready;
  logic [5:0]  tie_stream_a;
  logic        tie_slot_a;
  logic [5:0]  tie_stream_b;
  logic        tie_slot_b;
  logic [4:0]  tie_unit;
  logic        tie_done;
  logic        tie_a_wins;
  logic [4:0]  tie_loser_unit;
  logic [31:0] tie_loser_value;
  logic        tie_error;

  // background codeword jobs and results
  logic        job_valid;
  logic        job_ready;
  logic [5:0]  job_stream;
  logic        job_first;

  logic        cw_valid;
  logic        cw_ready;
  logic [5:0]  cw_stream;
  logic [4:0]  cw_unit;
  logic [31:0] cw_value;

  // key store ports
  logic         kw_valid;
  logic         kw_ready;
  logic [7:0]   kw_addr;
  logic [255:0] kw_data0;
  logic [31:0]  kw_par0;
  logic [255:0] kw_data1;
  logic [31:0]  kw_par1;

  logic [1:0]   kr_valid;
  logic [7:0]   kr_addr0;
  logic [7:0]   kr_addr1;
  logic [255:0] kr_data0;
  logic [31:0]  kr_par0;
  logic [255:0] kr_data1;
  logic [31:0]  kr_par1;

  cfc_control u_control (
      .clk              (clk_nest),
      .rst_n            (nest_rst_n),
      .iss_valid        (iss_valid),
      .iss_ready        (iss_ready),
      .iss_op           (iss_op),
      .iss_stream       (iss_stream),
      .iss_addr         (iss_addr),
      .iss_count        (iss_count),
      .iss_par          (iss_par),
      .iss_done         (iss_done),
      .iss_status       (iss_status),
      .iss_mchk         (iss_mchk),
      .busy             (busy),
      .merging          (merging),
      .flush            (flush),
      .loaded           (loaded),
      .merge_start      (merge_start),
      .merge_streams    (merge_streams),
      .tree_done        (tree_done),
      .fetch_idle       (fetch_idle),
      .fifo_empty       (fifo_empty),
      .ld_valid         (ld_valid),
      .ld_ready         (ld_ready),
      .ld_stream        (ld_stream),
      .ld_addr          (ld_addr),
      .ld_count         (ld_count),
      .fr_load_valid    (fr_load_valid),
      .fr_load_ready    (fr_load_ready),
      .fr_load_stream   (fr_load_stream),
      .fr_load_addr     (fr_load_addr),
      .tree_err_corr    (tree_err_corr),
      .tree_err_fatal   (tree_err_fatal),
      .tree_err_cause   (tree_err_cause),
      .tree_err_stream  (tree_err_stream),
      .fetch_err_corr   (fetch_err_corr),
      .fetch_err_fatal  (fetch_err_fatal),
      .fetch_err_stream (fetch_err_stream),
      .compare_err_corr (compare_err_corr),
      .compare_err_fatal(compare_err_fatal),
      .compare_err_stream(compare_err_stream),
      .output_err_corr  (output_err_corr),
      .output_err_fatal (output_err_fatal),
      .log_valid        (log_valid),
      .log_fatal        (log_fatal),
      .log_cause        (log_cause),
      .log_stream       (log_stream),
      .log_corrected    (log_corrected)
  );

  cfc_tree u_tree (
      .clk            (clk_nest),
      .rst_n          (nest_rst_n),
      .test_en        (scan_en),
      .flush          (flush),
      .cfg_key_units  (cfg_key_units),
      .cfg_stride     (cfg_stride),
      .merge_start    (merge_start),
      .merge_streams  (merge_streams),
      .loaded         (loaded),
      .tree_done      (tree_done),
      .st_req         (st_req),
      .st_we          (st_we),
      .st_addr        (st_addr),
      .st_wdata       (st_wdata),
      .st_write_due   (st_write_due),
      .st_rdata       (st_rdata),
      .cw_valid       (cw_valid),
      .fifo_push      (fifo_push),
      .fifo_room      (fifo_room),
      .fifo_payload   (fifo_payload),
      .fr_tree_valid  (fr_tree_valid),
      .fr_tree_ready  (fr_tree_ready),
      .fr_tree_stream (fr_tree_stream),
      .fr_tree_addr   (fr_tree_addr),
      .cur_slot       (cur_slot),
      .tie_valid      (tie_valid),
      .tie_ready      (tie_ready),
      .tie_stream_a   (tie_stream_a),
      .tie_slot_a     (tie_slot_a),
      .tie_stream_b   (tie_stream_b),
      .tie_slot_b     (tie_slot_b),
      .tie_unit       (tie_unit),
      .tie_done       (tie_done),
      .tie_a_wins     (tie_a_wins),
      .tie_loser_unit (tie_loser_unit),
      .tie_loser_value(tie_loser_value),
      .tie_error      (tie_error),
      .inj_target     (inj_target),
      .inj_fired      (tree_inj_fired),
      .err_corr       (tree_err_corr),
      .err_fatal      (tree_err_fatal),
      .err_cause      (tree_err_cause),
      .err_stream     (tree_err_stream)
  );

  cfc_output u_output (
      .clk          (clk_nest),
      .rst_n        (nest_rst_n),
      .test_en      (scan_en),
      .flush        (flush),
      .st_req       (st_req),
      .st_we        (st_we),
      .st_addr      (st_addr),
      .st_wdata     (st_wdata),
      .st_write_due (st_write_due),
      .st_rdata     (st_rdata),
      .cw_valid     (cw_valid),
      .cw_ready     (cw_ready),
      .cw_stream    (cw_stream),
      .cw_unit      (cw_unit),
      .cw_value     (cw_value),
      .ld_valid     (ld_valid),
      .ld_ready     (ld_ready),
      .ld_stream    (ld_stream),
      .ld_addr      (ld_addr),
      .ld_count     (ld_count),
      .fifo_push    (fifo_push),
      .fifo_room    (fifo_room),
      .fifo_payload (fifo_payload),
      .fifo_empty   (fifo_empty),
      .sq_valid     (sq_valid),
      .sq_ready     (sq_ready),
      .sq_data      (sq_data),
      .sq_par       (sq_par),
      .inj_target   (inj_target),
      .inj_fired    (output_inj_fired),
      .err_corr     (output_err_corr),
      .err_fatal    (output_err_fatal)
  );

  cfc_key_fetch #(
      .KEY_BYTES(KEY_BYTES)
  ) u_key_fetch (
      .clk           (clk_nest),
      .rst_n         (nest_rst_n),
      .test_en       (scan_en),
      .flush         (flush),
      .cfg_key_bytes (cfg_key_bytes),
      .cfg_descending(cfg_descending),
      .fr_tree_valid (fr_tree_valid),
      .fr_tree_ready (fr_tree_ready),
      .fr_tree_stream(fr_tree_stream),
      .fr_tree_addr  (fr_tree_addr),
      .fr_load_valid (fr_load_valid),
      .fr_load_ready (fr_load_ready),
      .fr_load_stream(fr_load_stream),
      .fr_load_addr  (fr_load_addr),
      .cur_slot      (cur_slot),
      .l2_req_valid  (l2_req_valid),
      .l2_req_ready  (l2_req_ready),
      .l2_req_line   (l2_req_line),
      .l2_req_count  (l2_req_count),
      .l2_req_tag    (l2_req_tag),
      .l2_rsp_valid  (l2_rsp_valid),
      .l2_rsp_ready  (l2_rsp_ready),
      .l2_rsp_data   (l2_rsp_data),
      .l2_rsp_par    (l2_rsp_par),
      .l2_rsp_tag    (l2_rsp_tag),
      .kw_valid      (kw_valid),
      .kw_ready      (kw_ready),
      .kw_addr       (kw_addr),
      .kw_data0      (kw_data0),
      .kw_par0       (kw_par0),
      .kw_data1      (kw_data1),
      .kw_par1       (kw_par1),
      .job_valid     (job_valid),
      .job_ready     (job_ready),
      .job_stream    (job_stream),
      .job_first     (job_first),
      .fetch_idle    (fetch_idle),
      .inj_target    (inj_target),
      .inj_fired     (fetch_inj_fired),
      .err_corr      (fetch_err_corr),
      .err_fatal     (fetch_err_fatal),
      .err_stream    (fetch_err_stream)
  );

  cfc_key_store #(
      .KEY_BYTES(KEY_BYTES)
  ) u_key_store (
      .clk     (clk_nest),
      .kw_valid(kw_valid),
      .kw_ready(kw_ready),
      .kw_addr (kw_addr),
      .kw_data0(kw_data0),
      .kw_par0 (kw_par0),
      .kw_data1(kw_data1),
      .kw_par1 (kw_par1),
      .kr_valid(kr_valid),
      .kr_addr0(kr_addr0),
      .kr_addr1(kr_addr1),
      .kr_data0(kr_data0),
      .kr_par0 (kr_par0),
      .kr_data1(kr_data1),
      .kr_par1 (kr_par1)
  );

  cfc_compare #(
      .KEY_BYTES(KEY_BYTES)
  ) u_compare (
      .clk            (clk_nest),
      .rst_n          (nest_rst_n),
      .test_en        (scan_en),
      .flush          (flush),
      .cfg_key_units  (cfg_key_units),
      .cur_slot       (cur_slot),
      .job_valid      (job_valid),
      .job_ready      (job_ready),
      .job_stream     (job_stream),
      .job_first      (job_first),
      .cw_valid       (cw_valid),
      .cw_ready       (cw_ready),
      .cw_stream      (cw_stream),
      .cw_unit        (cw_unit),
      .cw_value       (cw_value),
      .tie_valid      (tie_valid),
      .tie_ready      (tie_ready),
      .tie_stream_a   (tie_stream_a),
      .tie_slot_a     (tie_slot_a),
      .tie_stream_b   (tie_stream_b),
      .tie_slot_b     (tie_slot_b),
      .tie_unit       (tie_unit),
      .tie_done       (tie_done),
      .tie_a_wins     (tie_a_wins),
      .tie_loser_unit (tie_loser_unit),
      .tie_loser_value(tie_loser_value),
      .tie_error      (tie_error),
      .kr_valid       (kr_valid),
      .kr_addr0       (kr_addr0),
      .kr_addr1       (kr_addr1),
      .kr_data0       (kr_data0),
      .kr_par0        (kr_par0),
      .kr_data1       (kr_data1),
      .kr_par1        (kr_par1),
      .inj_target     (inj_target),
      .inj_fired      (compare_inj_fired),
      .err_corr       (compare_err_corr),
      .err_fatal      (compare_err_fatal),
      .err_stream     (compare_err_stream)
  );

  cfc_ahb #(
      .KEY_BYTES(KEY_BYTES)
  ) u_ahb (
      .clk_fab       (clk_fab),
      .fab_rst_n     (fab_rst_n),
      .clk_nest      (clk_nest),
      .nest_rst_n    (nest_rst_n),
      .test_en       (scan_en),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .busy          (busy),
      .merging       (merging),
      .cfg_key_bytes (cfg_key_bytes),
      .cfg_key_units (cfg_key_units),
      .cfg_stride    (cfg_stride),
      .cfg_descending(cfg_descending),
      .inj_target    (inj_target),
      .inj_fired     (inj_fired),
      .log_valid     (log_valid),
      .log_fatal     (log_fatal),
      .log_cause     (log_cause),
      .log_stream    (log_stream),
      .log_corrected (log_corrected)
  );

endmodule
