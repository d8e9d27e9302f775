// ==============================================================
//  l2c_mem_port.sv  Memory request sequencing, epoch and drain
// ==============================================================

module l2c_mem_port
  import l2c_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    power_rst_n,

  // Memory port
  output logic                    mem_req_valid,
  input  logic                    mem_req_ready,
  output logic [35:0]             mem_req_addr,
  output logic                    mem_req_write,
  output logic [127:0]            mem_req_wdata,
  output logic                    mem_req_last,
  output logic                    mem_req_poison,
  output logic [2:0]              mem_req_id,
  input  logic                    mem_rsp_valid,
  output logic                    mem_rsp_ready,
  input  logic [127:0]            mem_rsp_rdata,
  input  logic [2:0]              mem_rsp_id,
  input  logic                    mem_rsp_last,
  input  logic                    mem_rsp_error,

  // Refill reads
  input  logic [REFILLS-1:0]      read_request,
  input  logic [REFILLS*30-1:0]   read_line,
  output logic                    read_sent,
  output logic [1:0]              read_sent_entry,
  output logic                    beat_valid,
  output logic [1:0]              beat_entry,
  output logic [127:0]            beat_data,
  output logic                    beat_last,
  output logic                    beat_error,

  // Write-back burst
  input  logic                    send_request,
  input  logic [29:0]             send_line,
  input  logic                    send_poison,
  input  logic [127:0]            send_data,
  output logic [1:0]              send_beat,
  output logic                    burst_active,
  output logic                    burst_done,
  output logic                    response_done,
  output logic                    response_error
);

  // ------------------------------------------------------------
  //  State kept through a reset of clk
  // ------------------------------------------------------------

  // These registers are cleared only by a reset of both domains
  logic         epoch_q;
  logic         released_q;
  logic [1:0]   reads_out_q;
  logic         write_out_q;
  logic         draining_q;
  logic         burst_q;
  logic         sending_q;
  logic [1:0]   beat_q;

  // Request register; every request output but the valid comes straight from it
  logic         out_valid_q;
  logic         out_write_q;
  logic [35:0]  out_addr_q;
  logic [127:0] out_wdata_q;
  logic         out_last_q;
  logic         out_poison_q;
  logic [2:0]   out_id_q;

  // ------------------------------------------------------------
  //  Request choice
  // ------------------------------------------------------------

  logic       transfer;
  logic       free;
  logic       burst_next;
  logic       start_ready;
  logic       burst_wanted;
  logic       read_wanted;
  logic       next_beat;
  logic       start_burst;
  logic       start_read;
  logic [1:0] read_pick;
  logic       read_found;
  logic       last_beat;
  logic       data_send;
  logic       data_load;

  always_comb begin
    read_pick = '0;
    read_found = 1'b0;
    for (int entry = REFILLS - 1; entry >= 0; entry--) begin
      if (read_request[entry]) begin
        read_pick = 2'(entry);
        read_found = 1'b1;
      end
    end
  end

  // A started burst is not gated by the reset of clk; a request not yet started is
  assign mem_req_valid = out_valid_q & power_rst_n & (rst_n | burst_q);
  assign transfer = mem_req_valid & mem_req_ready;
  assign last_beat = sending_q & (beat_q == 2'd3);
  assign free = ~out_valid_q | transfer;

  // Every choice but the last gate is made from registers and requests, so
  // that mem_req_ready, an input late in the cycle, meets only the enables
  assign burst_next = sending_q & ~last_beat;
  assign start_ready = rst_n & ~draining_q & ~burst_next;
  assign burst_wanted = start_ready & send_request & ~write_out_q & ~sending_q;
  assign read_wanted = start_ready & ~burst_wanted & read_found
                     & ((reads_out_q + {1'b0, out_valid_q & ~out_write_q}) < 2'(REFILLS));

  assign next_beat = burst_next & transfer;
  assign start_burst = free & burst_wanted;
  assign start_read = free & read_wanted;

  assign data_send = burst_next | burst_wanted;
  assign data_load = (transfer & (burst_next | burst_wanted | read_wanted))
                   | (~out_valid_q & (burst_wanted | read_wanted));

  assign send_beat = next_beat ? beat_q + 2'd1 : 2'd0;
  assign burst_active = sending_q | burst_q;
  assign burst_done = rst_n & transfer & last_beat;
  assign read_sent = start_read;
  assign read_sent_entry = read_pick;

  assign mem_req_write = out_write_q;
  assign mem_req_addr = out_addr_q;
  assign mem_req_wdata = out_wdata_q;
  assign mem_req_last = out_last_q;
  assign mem_req_poison = out_poison_q;
  assign mem_req_id = out_id_q;

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      out_valid_q <= 1'b0;
      sending_q <= 1'b0;
      beat_q <= '0;
    end else if (!rst_n && !burst_q) begin
      out_valid_q <= 1'b0;
      sending_q <= 1'b0;
    end else if (next_beat) begin
      out_valid_q <= 1'b1;
      beat_q <= beat_q + 2'd1;
    end else if (start_burst) begin
      out_valid_q <= 1'b1;
      sending_q <= 1'b1;
      beat_q <= 2'd0;
    end else if (start_read || transfer) begin
      out_valid_q <= start_read;

      // The burst ends here also when a read starts at its last transfer
      if (transfer && last_beat) begin
        sending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      out_write_q <= 1'b0;
      out_last_q <= 1'b0;
      out_poison_q <= 1'b0;
      out_id_q <= '0;
    end else if (next_beat || start_burst) begin
      out_write_q <= 1'b1;
      out_last_q <= next_beat && beat_q == 2'd2;
      out_poison_q <= send_poison;
      if (start_burst) begin
        out_id_q <= {epoch_q, 2'd3};
      end
    end else if (start_read) begin
      out_write_q <= 1'b0;
      out_last_q <= 1'b1;
      out_poison_q <= 1'b0;
      out_id_q <= {epoch_q, read_pick};
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      out_addr_q <= data_send ? {send_line, 6'd0} : {read_line[30*read_pick +: 30], 6'd0};
      out_wdata_q <= data_send ? send_data : 128'd0;
    end
  end

  // ------------------------------------------------------------
  //  Responses
  // ------------------------------------------------------------

  logic response;
  logic stale;
  logic write_response;
  logic read_done;

  assign mem_rsp_ready = rst_n;
  assign response = mem_rsp_valid & mem_rsp_ready;
  assign stale = draining_q | (mem_rsp_id[2] != epoch_q);
  assign write_response = response & (mem_rsp_id[1:0] == 2'd3);
  assign read_done = response & ~write_response & mem_rsp_last;

  assign beat_valid = response & ~write_response & ~stale;
  assign beat_entry = mem_rsp_id[1:0];
  assign beat_data = mem_rsp_rdata;
  assign beat_last = mem_rsp_last;
  assign beat_error = mem_rsp_error;
  assign response_done = write_response & ~stale;
  assign response_error = write_response & ~stale & mem_rsp_error;

  // ------------------------------------------------------------
  //  Counters and epoch
  // ------------------------------------------------------------

  logic outstanding;
  logic read_transfer;

  assign outstanding = (reads_out_q != 2'd0) | write_out_q | burst_q;
  assign read_transfer = transfer & ~out_write_q;

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      epoch_q <= 1'b0;
      released_q <= 1'b0;
      burst_q <= 1'b0;
      reads_out_q <= '0;
      write_out_q <= 1'b0;
      draining_q <= 1'b0;
    end else begin
      released_q <= rst_n;
      if (rst_n && !released_q) begin
        epoch_q <= ~epoch_q;
      end

      draining_q <= (draining_q | ~rst_n) & outstanding;

      if (transfer && out_write_q) begin
        burst_q <= ~last_beat;
      end

      if (transfer && last_beat) begin
        write_out_q <= 1'b1;
      end else if (write_response) begin
        write_out_q <= 1'b0;
      end

      reads_out_q <= reads_out_q + 2'(read_transfer) - 2'(read_done);
    end
  end

  // ------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------

  // Checked at the falling edge, once the reset synchroniser has acted on the rising one. At
  // the first rising edge after a random start power_rst_n still holds its start value, and a
  // check there judged counters that no reset had cleared.
  always @(negedge clk) begin
    if (power_rst_n) begin
      burst_not_cut: assert (!burst_q || mem_req_valid || !out_valid_q);
      reads_bounded: assert (reads_out_q <= 2'(REFILLS));
    end
  end

endmodule
