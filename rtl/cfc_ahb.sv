module cfc_ahb #(
    parameter int KEY_BYTES = 128
) (
    input  logic        clk_fab,
    input  logic        fab_rst_n,
    input  logic        clk_nest,
    input  logic        nest_rst_n,
    input  logic        test_en,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    input  logic        busy,
    input  logic        merging,
    output logic [7:0]  cfg_key_bytes,
    output logic [5:0]  cfg_key_units,
    output logic [15:0] cfg_stride,
    output logic        cfg_descending,
    output logic [2:0]  inj_target,
    input  logic        inj_fired,
    input  logic        log_valid,
    input  logic        log_fatal,
    input  logic [2:0]  log_cause,
    input  logic [5:0]  log_stream,
    input  logic [2:0]  log_corrected
);

  // crossing: request and holding registers from the fabric side,
  // acknowledge, alive and answer registers from the nest side
  logic        request;
  logic [2:0]  hold_index;
  logic        hold_write;
  logic [24:0] hold_wdata;
  logic        acknowledge;
  logic        nest_alive;
  logic        answer_error;
  logic [31:0] answer_rdata;

  cfc_ahb_slave u_slave (
      .clk          (clk_fab),
      .rst_n        (fab_rst_n),
      .test_en      (test_en),
      .ahb_hsel     (ahb_hsel),
      .ahb_haddr    (ahb_haddr),
      .ahb_htrans   (ahb_htrans),
      .ahb_hwrite   (ahb_hwrite),
      .ahb_hsize    (ahb_hsize),
      .ahb_hwdata   (ahb_hwdata),
      .ahb_hready   (ahb_hready),
      .ahb_hrdata   (ahb_hrdata),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp    (ahb_hresp),
      .request      (request),
      .hold_index   (hold_index),
      .hold_write   (hold_write),
      .hold_wdata   (hold_wdata),
      .acknowledge  (acknowledge),
      .nest_alive   (nest_alive),
      .answer_error (answer_error),
      .answer_rdata (answer_rdata)
  );

  cfc_regs #(
      .KEY_BYTES(KEY_BYTES)
  ) u_regs (
      .clk           (clk_nest),
      .rst_n         (nest_rst_n),
      .test_en       (test_en),
      .request       (request),
      .hold_index    (hold_index),
      .hold_write    (hold_write),
      .hold_wdata    (hold_wdata),
      .acknowledge   (acknowledge),
      .nest_alive    (nest_alive),
      .answer_error  (answer_error),
      .answer_rdata  (answer_rdata),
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
