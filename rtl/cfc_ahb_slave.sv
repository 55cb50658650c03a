module cfc_ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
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

    output logic        request,
    output logic [2:0]  hold_index,
    output logic        hold_write,
    output logic [24:0] hold_wdata,
    input  logic        acknowledge,
    input  logic        nest_alive,
    input  logic        answer_error,
    input  logic [31:0] answer_rdata
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    WAIT,
    HOLD,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // synchronizers
  logic acknowledge_sync;
  logic alive_sync;

  cfc_sync u_acknowledge_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (acknowledge),
      .q    (acknowledge_sync)
  );

  cfc_sync u_alive_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (nest_alive),
      .q    (alive_sync)
  );

  // The synchronizers read low for two edges after reset whatever their
  // inputs are, so nothing is decided on them before that.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // address phase
  logic capture;
  logic legal;
  logic send_now;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  assign capture = ahb_hsel
                && (ahb_htrans == NONSEQ || ahb_htrans == SEQ)
                && ahb_hready
                && ahb_hreadyout;

  assign legal = ahb_haddr[11:5] == '0
               && ahb_haddr[4:2] <= 3'd5
               && ahb_haddr[1:0] == '0
               && ahb_hsize == 3'd2;

  // a read goes out in its address phase when the crossing is free
  assign send_now = capture & legal & ~ahb_hwrite & alive_sync & ~acknowledge_sync;

  logic [2:0] phase_index;
  logic       phase_write;

  always_ff @(posedge clk) begin
    if (capture) begin
      phase_index <= ahb_haddr[4:2];
      phase_write <= ahb_hwrite;
    end
  end

  // holding registers, stable while the request is high
  logic send_later;
  logic load;
  logic hold_clk;

  assign send_later = state == WAIT & alive_sync & ~acknowledge_sync;
  assign load = send_now | send_later;

  cfc_clock_gate u_hold_gate (
      .clk    (clk),
      .enable (load),
      .test_en(test_en),
      .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_index <= send_now ? ahb_haddr[4:2] : phase_index;
    hold_write <= ~send_now & phase_write;
    hold_wdata <= ahb_hwdata[24:0];
  end

  // read data
  logic answered;
  logic read_clk;

  assign answered = state == REQUEST & acknowledge_sync;

  cfc_clock_gate u_read_gate (
      .clk    (clk),
      .enable (answered),
      .test_en(test_en),
      .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= answer_rdata;
  end

  // A write's data is held for three edges before the request rises. A fabric reset that fell
  // before the data edge, when the master stopped driving the data, reaches this logic by then
  // through the reset synchronizer, also when its first flop resolves late.
  logic [1:0] hold_edges;

  always_ff @(posedge clk) begin
    if (state == HOLD) begin
      hold_edges <= hold_edges + 2'd1;
    end else begin
      hold_edges <= 2'd0;
    end
  end

  // transfer control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= SETTLE;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (settle[1] && !acknowledge_sync) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        IDLE, ERROR_SECOND: begin
          state     <= IDLE;
          ahb_hresp <= 1'b0;
          if (capture) begin
            ahb_hreadyout <= 1'b0;
            if (!legal || !alive_sync) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else if (send_now) begin
              state   <= REQUEST;
              request <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          if (!alive_sync) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_sync && phase_write) begin
            state <= HOLD;
          end else if (!acknowledge_sync) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end

        HOLD: begin
          if (!alive_sync) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (hold_edges == 2'd2) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            if (answer_error) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (!alive_sync) begin
            request   <= 1'b0;
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state         <= SETTLE;
          request       <= 1'b0;
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

endmodule
