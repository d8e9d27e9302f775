// ==============================================================
//  l2c_core_port.sv  Core port request and response queues
// ==============================================================

module l2c_core_port
  import l2c_pkg::*;
#(
  parameter source_t SOURCE = SOURCE_PORT0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 open,

  // Core side
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [35:0]          req_addr,
  input  logic                 req_write,
  input  logic [127:0]         req_wdata,
  input  logic [15:0]          req_wstrb,
  input  logic [7:0]           req_id,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [127:0]         rsp_rdata,
  output logic [7:0]           rsp_id,
  output logic                 rsp_write,
  output logic                 rsp_error,

  // Arbiter
  output logic                 request,
  output lookup_t              candidate,
  input  logic                 grant,

  // Write data of the lookup entering E
  input  logic [2:0]           read_index,
  output logic [127:0]         read_wdata,
  output logic [15:0]          read_wstrb,

  // Outcome of the oldest lookup, from E
  input  logic                 event_valid,
  input  event_t               event_kind,
  input  logic [3:0]           event_park,
  input  logic                 event_park_line,
  input  logic [127:0]         event_rdata,
  input  logic                 event_error,
  output logic                 flush,

  // Refill and write-back entries
  input  logic [3:0]           entry_busy,
  input  logic [3:0]           entry_filling,
  input  logic [REFILLS-1:0]   entry_failed,
  input  logic [REFILLS-1:0]   entry_served,
  input  logic [REFILLS-1:0]   entry_reserved,
  output logic [REFILLS-1:0]   waiting,
  output logic                 contending
);

  localparam int POINTER = $clog2(REQUEST_DEPTH);
  localparam int RESPONSE_POINTER = $clog2(RESPONSE_DEPTH);

  // ------------------------------------------------------------
  //  Request queue
  // ------------------------------------------------------------

  // Entries stay until their lookup commits in E, so a replay can reissue them
  logic [POINTER:0] head_q;
  logic [POINTER:0] issue_q;
  logic [POINTER:0] tail_q;

  logic [31:0]  address_q [REQUEST_DEPTH];
  logic         write_q [REQUEST_DEPTH];
  logic [127:0] wdata_q [REQUEST_DEPTH];
  logic [15:0]  wstrb_q [REQUEST_DEPTH];
  logic [7:0]   id_q [REQUEST_DEPTH];

  logic full;
  logic push;

  assign full = (head_q[POINTER] != tail_q[POINTER]) & (head_q[POINTER-1:0] == tail_q[POINTER-1:0]);
  assign req_ready = rst_n & open & ~full;
  assign push = req_valid & req_ready;

  for (genvar entry = 0; entry < REQUEST_DEPTH; entry++) begin : g_request
    logic         entry_clk;
    logic [31:0]  address;
    logic         write;
    logic [127:0] wdata;
    logic [15:0]  wstrb;
    logic [7:0]   id;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail_q[POINTER-1:0] == POINTER'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= req_addr[35:4];
      write <= req_write;
      wdata <= req_wdata;
      wstrb <= req_wstrb;
      id <= req_id;
    end

    assign address_q[entry] = address;
    assign write_q[entry] = write;
    assign wdata_q[entry] = wdata;
    assign wstrb_q[entry] = wstrb;
    assign id_q[entry] = id;
  end

  assign read_wdata = wdata_q[read_index];
  assign read_wstrb = wstrb_q[read_index];

  // ------------------------------------------------------------
  //  Park state
  // ------------------------------------------------------------

  logic       parked_q;
  logic [3:0] park_mask_q;
  logic       park_line_q;
  logic       head_error_q;
  logic       flush_q;
  logic       release_park;
  logic       fail_park;
  logic [3:0] entry_held;

  always_comb begin
    fail_park = 1'b0;
    for (int entry = 0; entry < REFILLS; entry++) begin
      if (entry_failed[entry] && park_line_q && park_mask_q == 4'(1 << entry)) begin
        fail_park = 1'b1;
      end
    end
  end

  // A request parked on its line is released once the line is installed. One that waits
  // for a free refill entry is released when the entry ends, unless the entry served this
  // port last and is kept for the other port's waiting miss.
  always_comb begin
    entry_held = '0;
    for (int entry = 0; entry < REFILLS; entry++) begin
      entry_held[entry] = entry_reserved[entry] & (entry_served[entry] == (SOURCE == SOURCE_PORT1));
    end
  end

  assign release_park = parked_q & ((|(park_mask_q & ~(park_line_q ? entry_filling : (entry_busy | entry_held)))) | fail_park);
  assign flush = flush_q;

  // ------------------------------------------------------------
  //  Issue
  // ------------------------------------------------------------

  logic [RESPONSE_POINTER:0] response_count_q;
  logic [POINTER:0]          in_flight;
  logic [7:0]                reserved;
  logic                      credit;

  // Every lookup in flight holds a response entry until it commits
  assign in_flight = issue_q - head_q;
  assign reserved = 8'(in_flight) + 8'(response_count_q);
  assign credit = reserved < 8'(RESPONSE_DEPTH);
  assign request = rst_n & (issue_q != tail_q) & ~parked_q & ~flush_q & credit;

  always_comb begin
    candidate = '0;
    candidate.valid = 1'b1;
    candidate.source = SOURCE;
    candidate.kind = KIND_READ;
    if (write_q[issue_q[POINTER-1:0]]) begin
      candidate.kind = KIND_WRITE;
    end
    candidate.tag = address_q[issue_q[POINTER-1:0]][31:9];
    candidate.set = address_q[issue_q[POINTER-1:0]][8:2];
    candidate.half = address_q[issue_q[POINTER-1:0]][1];
    candidate.beat = address_q[issue_q[POINTER-1:0]][0];
    candidate.index = 3'(issue_q[POINTER-1:0]);
    candidate.force_error = head_error_q & (issue_q == head_q);
  end

  // ------------------------------------------------------------
  //  Pointers
  // ------------------------------------------------------------

  logic commit;
  logic rewind;

  assign commit = event_valid & (event_kind == EVENT_COMMIT);
  assign rewind = event_valid & (event_kind != EVENT_COMMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      issue_q <= '0;
      tail_q <= '0;
      parked_q <= 1'b0;
      park_mask_q <= '0;
      park_line_q <= 1'b0;
      head_error_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end

      if (commit) begin
        head_q <= head_q + 1'b1;
        head_error_q <= 1'b0;
      end

      if (rewind) begin
        issue_q <= head_q;
      end else if (grant) begin
        issue_q <= issue_q + 1'b1;
      end

      flush_q <= rewind;

      if (event_valid && event_kind == EVENT_PARK) begin
        parked_q <= 1'b1;
        park_mask_q <= event_park;
        park_line_q <= event_park_line;
      end else if (release_park) begin
        parked_q <= 1'b0;
        head_error_q <= head_error_q | fail_park;
      end
    end
  end

  // ------------------------------------------------------------
  //  Lookups owed to refill entries
  // ------------------------------------------------------------

  // A parked head owes a lookup to the refill of its line, or waits for a refill entry or
  // the write-back buffer to take its miss. Both hold until its next commit or park, so a
  // replay keeps them. A port whose responses are held back claims nothing, so it never
  // holds up the other port.
  logic [REFILLS-1:0] line_claim_q;
  logic               miss_claim_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_claim_q <= '0;
      miss_claim_q <= 1'b0;
    end else if (event_valid && event_kind == EVENT_PARK) begin
      line_claim_q <= event_park_line ? event_park[REFILLS-1:0] : '0;
      miss_claim_q <= ~event_park_line;
    end else if (commit) begin
      line_claim_q <= '0;
      miss_claim_q <= 1'b0;
    end
  end

  assign waiting = line_claim_q & {REFILLS{credit}};
  assign contending = miss_claim_q & credit;

  // ------------------------------------------------------------
  //  Response queue
  // ------------------------------------------------------------

  // The head response sits in an output register, so every response output comes from a
  // flip-flop; the entries behind it wait in gated storage
  logic [RESPONSE_POINTER:0] response_head_q;
  logic [RESPONSE_POINTER:0] response_tail_q;
  logic [127:0] response_rdata_q [RESPONSE_DEPTH];
  logic [7:0]   response_id_q [RESPONSE_DEPTH];
  logic         response_write_q [RESPONSE_DEPTH];
  logic         response_error_q [RESPONSE_DEPTH];
  logic         stored;
  logic         out_valid_q;
  logic [127:0] out_rdata_q;
  logic [7:0]   out_id_q;
  logic         out_write_q;
  logic         out_error_q;
  logic         pop;
  logic         out_free;
  logic         store_push;
  logic         store_pop;
  logic [7:0]   commit_id;
  logic         commit_write;

  assign commit_id = id_q[head_q[POINTER-1:0]];
  assign commit_write = write_q[head_q[POINTER-1:0]];
  assign stored = response_head_q != response_tail_q;
  assign pop = rsp_valid & rsp_ready;
  assign out_free = ~out_valid_q | pop;
  assign store_pop = out_free & stored;
  assign store_push = commit & ~(out_free & ~stored);

  for (genvar entry = 0; entry < RESPONSE_DEPTH; entry++) begin : g_response
    logic         entry_clk;
    logic [127:0] rdata;
    logic [7:0]   id;
    logic         write;
    logic         error;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push & (response_tail_q[RESPONSE_POINTER-1:0] == RESPONSE_POINTER'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      rdata <= event_rdata;
      id <= commit_id;
      write <= commit_write;
      error <= event_error;
    end

    assign response_rdata_q[entry] = rdata;
    assign response_id_q[entry] = id;
    assign response_write_q[entry] = write;
    assign response_error_q[entry] = error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_head_q <= '0;
      response_tail_q <= '0;
      response_count_q <= '0;
      out_valid_q <= 1'b0;
      out_id_q <= '0;
      out_write_q <= 1'b0;
      out_error_q <= 1'b0;
    end else begin
      if (store_push) begin
        response_tail_q <= response_tail_q + 1'b1;
      end
      if (store_pop) begin
        response_head_q <= response_head_q + 1'b1;
      end
      response_count_q <= response_count_q + (RESPONSE_POINTER+1)'(commit) - (RESPONSE_POINTER+1)'(pop);

      if (out_free) begin
        out_valid_q <= stored | commit;
        if (stored) begin
          out_id_q <= response_id_q[response_head_q[RESPONSE_POINTER-1:0]];
          out_write_q <= response_write_q[response_head_q[RESPONSE_POINTER-1:0]];
          out_error_q <= response_error_q[response_head_q[RESPONSE_POINTER-1:0]];
        end else if (commit) begin
          out_id_q <= commit_id;
          out_write_q <= commit_write;
          out_error_q <= event_error;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (stored) begin
        out_rdata_q <= response_rdata_q[response_head_q[RESPONSE_POINTER-1:0]];
      end else if (commit) begin
        out_rdata_q <= event_rdata;
      end
    end
  end

  assign rsp_valid = rst_n & out_valid_q;
  assign rsp_rdata = out_rdata_q;
  assign rsp_id = out_id_q;
  assign rsp_write = out_write_q;
  assign rsp_error = out_error_q;

  // ------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      event_in_flight: assert (!event_valid || head_q != issue_q);
      response_room: assert (!commit || pop || response_count_q < (RESPONSE_POINTER+1)'(RESPONSE_DEPTH));
    end
  end

endmodule
