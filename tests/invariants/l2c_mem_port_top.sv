// ==============================================================
//  l2c_mem_port_top.sv  Memory-port invariants across a reset
// ==============================================================

`timescale 1ns / 1ps

module l2c_mem_port_top;

  import l2c_pkg::*;

  localparam real CLK_HALF_NS    = 0.625;
  localparam int  RESET_CYCLES   = 6;
  localparam int  RELEASE_CYCLES = 60;

  // The reset input is low from the start, with no falling edge, so the synchronisers keep
  // their start values until the first clock edge
  logic clk = 1'b0;
  logic arst_n = 1'b0;
  logic rst_n;
  logic power_rst_n;

  always #(CLK_HALF_NS) clk = ~clk;

  l2c_reset_sync u_reset_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (rst_n)
  );

  l2c_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_power_reset_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (power_rst_n)
  );

  // Every refill entry asks for a read, the memory takes every request and never answers
  logic                  mem_req_valid;
  logic [35:0]           mem_req_addr;
  logic                  mem_req_write;
  logic [127:0]          mem_req_wdata;
  logic                  mem_req_last;
  logic                  mem_req_poison;
  logic [2:0]            mem_req_id;
  logic                  mem_rsp_ready;
  logic                  read_sent;
  logic [1:0]            read_sent_entry;
  logic                  beat_valid;
  logic [1:0]            beat_entry;
  logic [127:0]          beat_data;
  logic                  beat_last;
  logic                  beat_error;
  logic [1:0]            send_beat;
  logic                  burst_active;
  logic                  burst_done;
  logic                  response_done;
  logic                  response_error;

  l2c_mem_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .power_rst_n     (power_rst_n),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (1'b1),
    .mem_req_addr    (mem_req_addr),
    .mem_req_write   (mem_req_write),
    .mem_req_wdata   (mem_req_wdata),
    .mem_req_last    (mem_req_last),
    .mem_req_poison  (mem_req_poison),
    .mem_req_id      (mem_req_id),
    .mem_rsp_valid   (1'b0),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_rdata   (128'd0),
    .mem_rsp_id      (3'd0),
    .mem_rsp_last    (1'b0),
    .mem_rsp_error   (1'b0),
    .read_request    ({REFILLS{1'b1}}),
    .read_line       ({REFILLS{30'h0123_4567}}),
    .read_sent       (read_sent),
    .read_sent_entry (read_sent_entry),
    .beat_valid      (beat_valid),
    .beat_entry      (beat_entry),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .send_request    (1'b0),
    .send_line       (30'd0),
    .send_poison     (1'b0),
    .send_data       (128'd0),
    .send_beat       (send_beat),
    .burst_active    (burst_active),
    .burst_done      (burst_done),
    .response_done   (response_done),
    .response_error  (response_error)
  );

  int reads;

  always @(posedge clk) begin
    if (mem_req_valid && !mem_req_write) begin
      reads++;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_HALF_NS / 2);
    arst_n = 1'b1;
    $display("RELEASE %0d ps", $time * 1000);
    repeat (RELEASE_CYCLES) @(posedge clk);
    $display("DONE %0d read requests", reads);
    $finish;
  end

endmodule
