module cfc_tb_ahb (
    input  logic        clk,
    input  logic        rst_n,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

  import cfc_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 600;

  // rising edges of clk so far, read at a falling edge, and the time of the last one
  longint  edges = 0;
  realtime edge_time = 0;

  // details of the last access; address_edge and address_time stay 0 when
  // no address phase was sampled
  longint  address_edge = 0;
  realtime address_time = 0;
  bit     held_first = 0;
  int     wait_states = 0;
  string  protocol_note = "";

  // address phases sampled so far
  longint addresses = 0;

  // With reset_data_on set, the master also gives up the write data while it
  // is in reset and drives reset_data instead, as a master in reset may.
  bit          reset_data_on = 0;
  logic [31:0] reset_data = '0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    edge_time = $realtime;
  end

  task automatic go_idle();
    hsel   = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  // calls post a job and the process below carries it out, so that the
  // simulator builds the access sequence once
  bit          pending = 0;
  bit          job_write = 0;
  logic [11:0] job_address = '0;
  logic [31:0] job_wdata = '0;
  logic [2:0]  job_size = 3'd2;
  logic [31:0] job_rdata = '0;
  int          job_result = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output int result);
    wait (!pending);
    job_write = write;
    job_address = address;
    job_wdata = wdata;
    job_size = size;
    pending = 1;
    wait (!pending);
    rdata = job_rdata;
    result = job_result;
  endtask

  initial begin
    forever begin
      wait (pending);
      carry_out(job_write, job_address, job_wdata, job_size, job_rdata, job_result);
      if ($test$plusargs("ahb_trace")) begin
        $display("ahb %0t: %s %h size %0d wdata %h -> result %0d rdata %h, address edge %0d, %0d waits", $time,
                 job_write ? "write" : "read", job_address, job_size, job_wdata, job_result, job_rdata, address_edge, wait_states);
      end
      pending = 0;
    end
  end

  // signals are driven and outputs sampled at the falling edge, so a value
  // seen there is the one that the next rising edge takes
  task automatic carry_out(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [2:0] size, output logic [31:0] rdata, output int result);
    int  cycles;
    bit  error_first;

    rdata = 'x;
    result = AHB_OKAY;
    address_edge = 0;
    address_time = 0;
    wait_states = 0;
    protocol_note = "";
    error_first = 0;

    // address phase
    @(negedge clk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'd2;
    hwrite = write;
    hsize  = size;
    held_first = !hreadyout;
    cycles = 0;
    while (rst_n && !hreadyout && cycles < TIMEOUT_CYCLES) begin
      if (hresp) begin
        protocol_note = "hresp high while no transfer was in its data phase";
        result = AHB_PROTOCOL;
      end
      @(negedge clk);
      cycles++;
    end
    if (!rst_n) begin
      go_idle();
      result = AHB_CANCELLED;
      return;
    end
    if (cycles >= TIMEOUT_CYCLES) begin
      go_idle();
      result = AHB_TIMEOUT;
      return;
    end
    if (hresp) begin
      protocol_note = "hresp high in the address phase";
      result = AHB_PROTOCOL;
    end
    address_edge = edges + 1;
    addresses++;

    // data phase
    @(negedge clk);
    address_time = edge_time;
    go_idle();
    if (rst_n || !reset_data_on) begin
      hwdata = write ? wdata : 32'hDEAD_BEEF;
    end
    cycles = 0;
    forever begin
      if (!rst_n) begin
        result = AHB_CANCELLED;
        return;
      end
      if (hreadyout) begin
        if (hresp && !error_first) begin
          protocol_note = "ERROR response without its first cycle";
          result = AHB_PROTOCOL;
        end else if (!hresp && error_first) begin
          protocol_note = "ERROR response dropped in its second cycle";
          result = AHB_PROTOCOL;
        end else if (result != AHB_PROTOCOL) begin
          result = hresp ? AHB_ERROR : AHB_OKAY;
        end
        rdata = hrdata;
        break;
      end
      if (hresp) begin
        error_first = 1;
      end else if (error_first) begin
        protocol_note = "ERROR response longer than two cycles";
        result = AHB_PROTOCOL;
      end
      wait_states++;
      cycles++;
      if (cycles >= TIMEOUT_CYCLES) begin
        result = AHB_TIMEOUT;
        return;
      end
      @(negedge clk);
    end

    // the transfer ends at the next rising edge
    @(posedge clk);
  endtask

  // two transfers back to back, the second address phase in the data phase
  // of the first; a fabric reset cancels both
  task automatic wait_ready(output bit timed_out);
    int cycles;
    cycles = 0;
    while (rst_n && !hreadyout && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    timed_out = cycles >= TIMEOUT_CYCLES;
  endtask

  task automatic access_pair(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_wdata,
                             input bit second_write, input logic [11:0] second_address,
                             input logic [31:0] second_wdata, output logic [31:0] first_rdata,
                             output logic [31:0] second_rdata, output int first_result, output int second_result);
    bit timed_out;
    first_rdata = 'x;
    second_rdata = 'x;
    first_result = AHB_TIMEOUT;
    second_result = AHB_TIMEOUT;

    @(negedge clk);
    hsel   = 1'b1;
    haddr  = first_address;
    htrans = 2'd2;
    hwrite = first_write;
    hsize  = 3'd2;
    wait_ready(timed_out);
    if (!rst_n) begin
      go_idle();
      first_result = AHB_CANCELLED;
      second_result = AHB_CANCELLED;
      return;
    end
    if (timed_out) begin
      go_idle();
      return;
    end
    addresses++;

    @(negedge clk);
    if (rst_n || !reset_data_on) begin
      hwdata = first_write ? first_wdata : 32'hDEAD_BEEF;
    end
    haddr  = second_address;
    hwrite = second_write;
    wait_ready(timed_out);
    if (!rst_n) begin
      go_idle();
      first_result = AHB_CANCELLED;
      second_result = AHB_CANCELLED;
      return;
    end
    if (timed_out) begin
      go_idle();
      return;
    end
    addresses++;
    first_result = hresp ? AHB_ERROR : AHB_OKAY;
    first_rdata = hrdata;

    @(negedge clk);
    go_idle();
    if (rst_n || !reset_data_on) begin
      hwdata = second_write ? second_wdata : 32'hDEAD_BEEF;
    end
    wait_ready(timed_out);
    if (!rst_n) begin
      second_result = AHB_CANCELLED;
      return;
    end
    if (timed_out) begin
      return;
    end
    second_result = hresp ? AHB_ERROR : AHB_OKAY;
    second_rdata = hrdata;
    @(posedge clk);
  endtask

  // a fabric reset also resets the master
  always @(negedge clk) begin
    if (!rst_n) begin
      go_idle();
    end
  end

  always @(negedge rst_n) begin
    if (reset_data_on) begin
      go_idle();
      hwdata = reset_data;
    end
  end

endmodule
