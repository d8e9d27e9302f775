// ==============================================================
//  l2c_refill.sv  Refill entries with their line buffers
// ==============================================================

module l2c_refill
  import l2c_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Allocation in stage D
  input  logic                    allocate,
  input  logic [1:0]              allocate_entry,
  input  logic [29:0]             allocate_line,
  input  logic [2:0]              allocate_way,
  input  logic                    allocate_wait,

  // State seen by the tag pipelines and the ports
  output logic [REFILLS-1:0]      busy,
  output logic [REFILLS-1:0]      filling,
  output logic [REFILLS*30-1:0]   line,
  output logic [REFILLS*3-1:0]    way,
  output logic [REFILLS-1:0]      failed,
  output logic [REFILLS-1:0]      served,
  output logic [REFILLS-1:0]      reserved,
  input  logic [REFILLS-1:0]      port0_waiting,
  input  logic [REFILLS-1:0]      port1_waiting,
  input  logic [1:0]              contending,

  // Memory port
  output logic [REFILLS-1:0]      read_request,
  input  logic                    read_sent,
  input  logic [1:0]              read_sent_entry,
  input  logic                    beat_valid,
  input  logic [1:0]              beat_entry,
  input  logic [127:0]            beat_data,
  input  logic                    beat_last,
  input  logic                    beat_error,
  input  logic                    writeback_sent,

  // Install lookups
  output logic                    install_request,
  output lookup_t                 install_lookup,
  input  logic                    install_grant,
  input  logic                    install_done,
  input  logic [1:0]              install_entry,
  input  logic                    install_half,
  input  logic                    install_replayed,

  // Line buffer read in stage R
  input  logic [1:0]              read_entry,
  input  logic                    read_half,
  output logic [255:0]            read_data,

  // Memory error report
  output logic                    error_log,
  output logic [30:0]             error_address
);

  typedef enum logic [2:0] {
    STATE_IDLE    = 3'd0,
    STATE_WAIT    = 3'd1,
    STATE_SEND    = 3'd2,
    STATE_FILL    = 3'd3,
    STATE_INSTALL = 3'd4,
    STATE_SETTLE  = 3'd5
  } state_t;

  state_t       state_q [REFILLS];
  logic [29:0]  line_q [REFILLS];
  logic [2:0]   way_q [REFILLS];
  logic [1:0]   beat_q [REFILLS];
  logic         error_q [REFILLS];
  logic         half_q [REFILLS];
  logic         in_flight_q [REFILLS];
  logic         served_q [REFILLS];
  logic         reserved_q [REFILLS];
  logic [511:0] buffer_q [REFILLS];

  // ------------------------------------------------------------
  //  Install request
  // ------------------------------------------------------------

  logic [1:0] install_pick;
  logic       install_found;

  always_comb begin
    install_pick = '0;
    install_found = 1'b0;
    for (int entry = REFILLS - 1; entry >= 0; entry--) begin
      if (state_q[entry] == STATE_INSTALL && !in_flight_q[entry]) begin
        install_pick = 2'(entry);
        install_found = 1'b1;
      end
    end
  end

  assign install_request = install_found;

  always_comb begin
    install_lookup = '0;
    install_lookup.valid = 1'b1;
    install_lookup.source = SOURCE_FILL;
    install_lookup.kind = KIND_INSTALL;
    install_lookup.index = {1'b0, install_pick};
    for (int entry = 0; entry < REFILLS; entry++) begin
      if (install_pick == 2'(entry)) begin
        install_lookup.tag = line_q[entry][29:7];
        install_lookup.set = line_q[entry][6:0];
        install_lookup.half = half_q[entry];
        install_lookup.way = way_q[entry];
      end
    end
  end

  // ------------------------------------------------------------
  //  Entries
  // ------------------------------------------------------------

  logic [REFILLS-1:0] error_done;

  for (genvar entry = 0; entry < REFILLS; entry++) begin : g_entry
    logic mine;

    assign mine = beat_valid & (beat_entry == 2'(entry));
    assign busy[entry] = state_q[entry] != STATE_IDLE;
    assign filling[entry] = busy[entry] & (state_q[entry] != STATE_SETTLE);
    assign served[entry] = served_q[entry];
    assign reserved[entry] = reserved_q[entry];
    assign line[30*entry +: 30] = line_q[entry];
    assign way[3*entry +: 3] = way_q[entry];
    assign read_request[entry] = state_q[entry] == STATE_SEND;
    assign error_done[entry] = mine & beat_last & (error_q[entry] | beat_error) & (state_q[entry] == STATE_FILL);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[entry] <= STATE_IDLE;
        in_flight_q[entry] <= 1'b0;
        served_q[entry] <= 1'b0;
        reserved_q[entry] <= 1'b0;
      end else begin
        // The entry is kept for a waiting miss of the port that it did not serve last
        reserved_q[entry] <= contending[~served_q[entry]];
        case (state_q[entry])
          STATE_IDLE: begin
            if (allocate && allocate_entry == 2'(entry)) begin
              if (allocate_wait) begin
                state_q[entry] <= STATE_WAIT;
              end else begin
                state_q[entry] <= STATE_SEND;
              end
              line_q[entry] <= allocate_line;
              way_q[entry] <= allocate_way;
              beat_q[entry] <= '0;
              error_q[entry] <= 1'b0;
              half_q[entry] <= 1'b0;
            end
          end
          STATE_WAIT: begin
            if (writeback_sent) begin
              state_q[entry] <= STATE_SEND;
            end
          end
          STATE_SEND: begin
            if (read_sent && read_sent_entry == 2'(entry)) begin
              state_q[entry] <= STATE_FILL;
            end
          end
          STATE_FILL: begin
            if (mine) begin
              beat_q[entry] <= beat_q[entry] + 2'd1;
              error_q[entry] <= error_q[entry] | beat_error;
              if (beat_last) begin
                if (error_q[entry] || beat_error) begin
                  state_q[entry] <= STATE_IDLE;
                end else begin
                  state_q[entry] <= STATE_INSTALL;
                end
              end
            end
          end
          STATE_INSTALL: begin
            if (install_grant && install_pick == 2'(entry)) begin
              in_flight_q[entry] <= 1'b1;
            end
            if (install_done && install_entry == 2'(entry)) begin
              in_flight_q[entry] <= 1'b0;
              if (!install_replayed) begin
                half_q[entry] <= 1'b1;
                if (install_half) begin
                  state_q[entry] <= STATE_SETTLE;
                end
              end
            end
          end
          // The installed line stays out of victim choice, and no other miss takes the
          // entry, until every request that waited for the line has looked it up
          STATE_SETTLE: begin
            if (port0_waiting[entry] != port1_waiting[entry]) begin
              served_q[entry] <= port1_waiting[entry];
            end
            if (!port0_waiting[entry] && !port1_waiting[entry]) begin
              state_q[entry] <= STATE_IDLE;
            end
          end
          default: begin
            state_q[entry] <= STATE_IDLE;
          end
        endcase
      end
    end

    // Line buffer, one gated register per beat
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic         beat_clk;
      logic [127:0] beat_stored;

      l2c_clock_gate u_gate (
        .clk         (clk),
        .enable      (mine & (beat_q[entry] == 2'(beat)) & (state_q[entry] == STATE_FILL)),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_stored <= beat_data;
      end

      assign buffer_q[entry][128*beat +: 128] = beat_stored;
    end
  end

  assign failed = error_done;
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < REFILLS; entry++) begin
      if (read_entry == 2'(entry)) begin
        read_data = read_half ? buffer_q[entry][511:256] : buffer_q[entry][255:0];
      end
    end
  end

  // ------------------------------------------------------------
  //  Memory error report
  // ------------------------------------------------------------

  logic [1:0] failed_entry;

  always_comb begin
    failed_entry = '0;
    for (int entry = REFILLS - 1; entry >= 0; entry--) begin
      if (error_done[entry]) begin
        failed_entry = 2'(entry);
      end
    end
  end

  assign error_log = |error_done;

  always_comb begin
    error_address = '0;
    for (int entry = 0; entry < REFILLS; entry++) begin
      if (failed_entry == 2'(entry)) begin
        error_address = {line_q[entry], 1'b0};
      end
    end
  end

endmodule
