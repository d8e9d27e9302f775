// ==============================================================
//  l2c_scrubber.sv  Idle-row walk with its own checker
// ==============================================================

module l2c_scrubber
  import l2c_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           enable,

  // Bank drive; the banks take a proposed read only when no lookup wants the way
  output logic [7:0]     scrub_way,
  output logic [7:0]     scrub_row,
  input  logic           issued,

  // Scrub selects of the banks
  input  logic [255:0]   west_data,
  input  logic [31:0]    west_check,
  input  logic [255:0]   east_data,
  input  logic [31:0]    east_check,

  // Tag checks and row repairs, through the maintenance queue
  output logic           request,
  output lookup_t        request_lookup,
  output logic           request_background,
  input  logic           request_taken
);

  localparam int INTERVAL_BITS = $clog2(SCRUB_INTERVAL);

  // ------------------------------------------------------------
  //  Walk
  // ------------------------------------------------------------

  logic [10:0]              position_q;
  logic [INTERVAL_BITS-1:0] interval_q;
  logic                     due_q;
  logic                     request_q;
  lookup_t                  request_lookup_q;
  logic                     tag_queued_q;

  logic       proposed_q;
  logic [2:0] way;
  logic [7:0] row;
  logic       propose;
  logic       taken;
  logic       tag_waiting;

  assign way = position_q[2:0];
  assign row = position_q[10:3];

  // The walk stays on the first row of a set until the set's tag check has been queued, so
  // every set is checked once a pass whether or not way 0 is in use. A disabled walk stops
  // there.
  assign tag_waiting = (way == 3'd0) & ~row[0] & ~tag_queued_q;

  // A proposal is answered by the banks one cycle later, so proposals alternate with answers
  assign propose = enable & due_q & ~request_q & ~proposed_q & ~tag_waiting;
  assign taken = proposed_q & issued;

  assign scrub_way = propose ? 8'(1 << way) : 8'h00;
  assign scrub_row = row;

  // ------------------------------------------------------------
  //  Read pipeline
  // ------------------------------------------------------------

  logic         select_valid_q;
  logic [2:0]   select_way_q;
  logic [7:0]   select_row_q;
  logic         check_valid_q;
  logic [2:0]   check_way_q;
  logic [7:0]   check_row_q;
  logic [255:0] data_q;
  logic [31:0]  code_q;
  logic         data_clk;

  l2c_clock_gate u_gate (
    .clk         (clk),
    .enable      (select_valid_q),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= west_data | east_data;
    code_q <= west_check | east_check;
  end

  // ------------------------------------------------------------
  //  Checker
  // ------------------------------------------------------------

  logic [3:0] corrected;
  logic [3:0] broken;

  for (genvar word = 0; word < 4; word++) begin : g_decode
    logic [63:0] unused_data;
    logic [7:0]  unused_syndrome;

    l2c_ecc_data_decode #(
      .ODD_WORD (word % 2)
    ) u_decode (
      .data           (data_q[64*word +: 64]),
      .check          (code_q[8*word +: 8]),
      .address        ({check_way_q, check_row_q}),
      .corrected_data (unused_data),
      .syndrome       (unused_syndrome),
      .corrected      (corrected[word]),
      .uncorrectable  (broken[word])
    );
  end

  // ------------------------------------------------------------
  //  Sequencing
  // ------------------------------------------------------------

  logic tag_due;

  // The tag check waits for the last read's answer, whose repair shares the request register
  assign tag_due = enable & tag_waiting & ~request_q & ~select_valid_q & ~check_valid_q;

  // A tag check asks for an idle slot first and takes its round-robin turn after 16 cycles
  localparam int TAG_WAIT = 16;

  logic [$clog2(TAG_WAIT)-1:0] tag_wait_q;
  logic                        tag_urgent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
      interval_q <= '0;
      due_q <= 1'b0;
      proposed_q <= 1'b0;
      request_q <= 1'b0;
      tag_queued_q <= 1'b0;
      tag_wait_q <= '0;
      tag_urgent_q <= 1'b0;
      request_lookup_q <= '0;
      select_valid_q <= 1'b0;
      select_way_q <= '0;
      select_row_q <= '0;
      check_valid_q <= 1'b0;
      check_way_q <= '0;
      check_row_q <= '0;
    end else begin
      interval_q <= interval_q + 1'b1;

      proposed_q <= propose;

      // A way that stayed busy for a whole interval is passed over until the next pass
      if (interval_q == '1) begin
        due_q <= 1'b1;
        if (due_q && !taken && !request_q && !tag_waiting) begin
          position_q <= position_q + 11'd1;
          tag_queued_q <= 1'b0;
        end
      end

      select_valid_q <= taken;
      select_way_q <= way;
      select_row_q <= row;
      check_valid_q <= select_valid_q;
      check_way_q <= select_way_q;
      check_row_q <= select_row_q;

      if (taken) begin
        due_q <= 1'b0;
        position_q <= position_q + 11'd1;
        tag_queued_q <= 1'b0;
      end

      if (request_q && !request_taken) begin
        tag_wait_q <= tag_wait_q + 1'b1;
        if (&tag_wait_q) begin
          tag_urgent_q <= 1'b1;
        end
      end else begin
        tag_wait_q <= '0;
        tag_urgent_q <= 1'b0;
      end

      if (request_q) begin
        if (request_taken) begin
          request_q <= 1'b0;
          if (request_lookup_q.kind == KIND_TAG_CHECK) begin
            tag_queued_q <= 1'b1;
          end
        end
      end else if (check_valid_q && ((|corrected) || (|broken))) begin
        request_q <= 1'b1;
        request_lookup_q <= '0;
        request_lookup_q.valid <= 1'b1;
        request_lookup_q.source <= SOURCE_MAINTENANCE;
        request_lookup_q.kind <= KIND_ROW_CHECK;
        request_lookup_q.set <= check_row_q[7:1];
        request_lookup_q.half <= check_row_q[0];
        request_lookup_q.way <= check_way_q;
        request_lookup_q.report <= 1'b1;
      end else if (tag_due) begin
        request_q <= 1'b1;
        request_lookup_q <= '0;
        request_lookup_q.valid <= 1'b1;
        request_lookup_q.source <= SOURCE_MAINTENANCE;
        request_lookup_q.kind <= KIND_TAG_CHECK;
        request_lookup_q.set <= row[7:1];
        request_lookup_q.report <= 1'b1;
      end
    end
  end

  assign request = request_q;
  assign request_lookup = request_lookup_q;
  assign request_background = (request_lookup_q.kind == KIND_TAG_CHECK) & ~tag_urgent_q;

endmodule
