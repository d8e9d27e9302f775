// ==============================================================
//  l2c_datapath.sv  Read register, correction, merge and encode
// ==============================================================

module l2c_datapath
  import l2c_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // Stage D record
  input  stage_t         stage,
  input  logic [1:0]     flush,

  // Bank selects
  input  logic [255:0]   west_data,
  input  logic [31:0]    west_check,
  input  logic [255:0]   east_data,
  input  logic [31:0]    east_check,

  // Write data sources, read in R
  output logic [2:0]     port_index,
  input  logic [127:0]   port0_wdata,
  input  logic [15:0]    port0_wstrb,
  input  logic [127:0]   port1_wdata,
  input  logic [15:0]    port1_wstrb,
  output logic [1:0]     fill_entry,
  output logic           fill_half,
  input  logic [255:0]   fill_data,

  // Injection
  output logic           inject_candidate,
  output logic [30:0]    inject_address,
  input  logic [255:0]   inject_data_flip,
  input  logic [31:0]    inject_check_flip,

  // Row write at the end of E
  output logic [7:0]     write_way,
  output logic [7:0]     write_row,
  output logic [255:0]   write_data,
  output logic [31:0]    write_check,

  // Port outcome
  output logic           port0_event,
  output logic           port1_event,
  output event_t         event_kind,
  output logic [3:0]     event_park,
  output logic           event_park_line,
  output logic [127:0]   event_rdata,
  output logic           event_error,

  // Refill install and eviction reads
  output logic           install_done,
  output logic [1:0]     install_entry,
  output logic           install_half,
  output logic           install_replayed,
  output logic           capture_valid,
  output logic           capture_half,
  output logic [255:0]   capture_data,
  output logic           capture_poison,

  // Maintenance
  output logic           maintenance_push,
  output lookup_t        maintenance_lookup,

  // Error reports
  output logic           data_log,
  output logic [2:0]     data_log_cause,
  output logic [2:0]     data_log_way,
  output logic [7:0]     data_log_syndrome,
  output logic [30:0]    data_log_address,
  output logic           data_count,
  output logic [2:0]     data_count_way,
  output logic [6:0]     data_count_set,
  output logic           data_retire,
  output logic [2:0]     data_retire_way,
  output logic           data_fault_corrected,
  output logic           data_fault_uncorrectable
);

  // ------------------------------------------------------------
  //  Stage R
  // ------------------------------------------------------------

  stage_t read_stage_q;
  logic   read_live;

  assign read_live = read_stage_q.lookup.valid & ~(is_port(read_stage_q.lookup.source) & flush[read_stage_q.lookup.source[0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_q <= '0;
    end else begin
      read_stage_q <= stage;
    end
  end

  assign port_index = read_stage_q.lookup.index;
  assign fill_entry = read_stage_q.lookup.index[1:0];
  assign fill_half = read_stage_q.lookup.half;

  // Write payload placed in the row
  logic [127:0] port_wdata;
  logic [15:0]  port_wstrb;
  logic [255:0] payload;
  logic [31:0]  strobe;
  logic         payload_load;

  assign port_wdata = read_stage_q.lookup.source[0] ? port1_wdata : port0_wdata;
  assign port_wstrb = read_stage_q.lookup.source[0] ? port1_wstrb : port0_wstrb;

  always_comb begin
    if (read_stage_q.lookup.kind == KIND_INSTALL) begin
      payload = fill_data;
      strobe = '1;
    end else begin
      payload = {port_wdata, port_wdata};
      strobe = read_stage_q.lookup.beat ? {port_wstrb, 16'h0000} : {16'h0000, port_wstrb};
    end
  end

  assign payload_load = read_live & read_stage_q.writes_data;

  // ------------------------------------------------------------
  //  Read and payload registers
  // ------------------------------------------------------------

  stage_t       execute_stage_q;
  logic         execute_cancelled_q;
  logic [255:0] read_data_q;
  logic [31:0]  read_check_q;
  logic [255:0] payload_q;
  logic [31:0]  strobe_q;
  logic         read_clk;
  logic         payload_clk;

  // Address part of the check bits
  // The codes are linear, so the row address is encoded a stage early and
  // added to the stored check bits. The set then drives eight registers
  // instead of every decoder and encoder tree of the stage.
  logic [7:0] address_check [4];
  logic [7:0] address_check_q [4];

  for (genvar word = 0; word < 4; word++) begin : g_address_check
    l2c_ecc_data_encode #(
      .ODD_WORD (word % 2)
    ) u_encode (
      .data    (64'd0),
      .address ({read_stage_q.way, read_stage_q.lookup.set, read_stage_q.lookup.half}),
      .check   (address_check[word])
    );
  end

  // A write hit to a clean line set the dirty bit in D. One cancelled here by its port's
  // flush is marked, so that stage E asks for the bit to be cleared again.
  logic read_cancelled;

  assign read_cancelled = read_stage_q.lookup.valid & ~read_live & (read_stage_q.lookup.kind == KIND_WRITE)
                        & (read_stage_q.outcome == OUTCOME_HIT) & ~read_stage_q.line_dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_stage_q <= '0;
      execute_cancelled_q <= 1'b0;
      address_check_q <= '{default: '0};
      strobe_q <= '0;
    end else begin
      execute_stage_q <= read_stage_q;
      execute_cancelled_q <= read_cancelled;
      address_check_q <= address_check;
      execute_stage_q.lookup.valid <= read_live;
      if (read_live && read_stage_q.lookup.kind != KIND_ROW_CHECK) begin
        strobe_q <= strobe & {32{read_stage_q.writes_data}};
      end else begin
        strobe_q <= '0;
      end
    end
  end

  l2c_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_live & read_stage_q.reads_data),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= west_data | east_data;
    read_check_q <= west_check | east_check;
  end

  l2c_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_load),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= payload;
  end

  // ------------------------------------------------------------
  //  Stage E: correction
  // ------------------------------------------------------------

  lookup_t     lookup;
  logic        live;
  logic [7:0]  row;
  logic [63:0] corrected_word [4];
  logic [7:0]  syndrome [4];
  logic [3:0]  corrected;
  logic [3:0]  broken;

  assign lookup = execute_stage_q.lookup;
  assign live = lookup.valid & ~(is_port(lookup.source) & flush[lookup.source[0]]);
  assign row = {lookup.set, lookup.half};

  for (genvar word = 0; word < 4; word++) begin : g_decode
    l2c_ecc_data_decode #(
      .ODD_WORD (word % 2)
    ) u_decode (
      .data           (read_data_q[64*word +: 64]),
      .check          (read_check_q[8*word +: 8] ^ address_check_q[word]),
      .address        (11'd0),
      .corrected_data (corrected_word[word]),
      .syndrome       (syndrome[word]),
      .corrected      (corrected[word]),
      .uncorrectable  (broken[word])
    );
  end

  logic [3:0] beat_words;
  logic [3:0] considered;
  logic       beat_broken;
  logic       beat_corrected;
  logic       row_broken;
  logic       row_corrected;
  logic [7:0] error_syndrome;

  assign beat_words = lookup.beat ? 4'b1100 : 4'b0011;
  // A read checks its beat, a write hit and every internal access check the whole row
  assign considered = (lookup.kind == KIND_READ) ? beat_words : 4'b1111;
  assign beat_broken = |(broken & considered);
  assign beat_corrected = |(corrected & considered);
  assign row_broken = |broken;
  assign row_corrected = |corrected;

  always_comb begin
    error_syndrome = '0;
    for (int word = 3; word >= 0; word--) begin
      if (considered[word] && corrected[word]) begin
        error_syndrome = syndrome[word];
      end
    end
    for (int word = 3; word >= 0; word--) begin
      if (considered[word] && broken[word]) begin
        error_syndrome = syndrome[word];
      end
    end
  end

  // ------------------------------------------------------------
  //  Stage E: merge and encode
  // ------------------------------------------------------------

  logic [255:0] base;
  logic [255:0] merged;
  logic [31:0]  base_check;
  logic [31:0]  merged_check;
  logic [3:0]   raw_word;
  logic         unchanged;

  // The code of the merged word is taken from the uncorrected row, and the syndrome of a
  // corrected bit that the write keeps is added afterwards, so the encoder does not wait
  // for the correction. The code is linear, so both give the same check bits.
  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_merge
    assign base[8*byte_index +: 8] = strobe_q[byte_index] ? payload_q[8*byte_index +: 8] : read_data_q[8*byte_index +: 8];
    assign merged[8*byte_index +: 8] = strobe_q[byte_index] ? payload_q[8*byte_index +: 8] : corrected_word[byte_index / 8][8*(byte_index % 8) +: 8];
  end

  // A write whose own beat is uncorrectable leaves the row as it was
  assign unchanged = (lookup.kind == KIND_WRITE) & beat_broken;

  // A row check always writes, so its enables come from registers; without a repair it writes the row back as read
  logic row_repair;
  logic row_keep;

  assign row_repair = (row_corrected & ~row_broken) | (row_broken & ~execute_stage_q.line_valid & ~execute_stage_q.line_broken);
  assign row_keep = (lookup.kind == KIND_ROW_CHECK) & ~row_repair;

  for (genvar word = 0; word < 4; word++) begin : g_encode
    logic [63:0] kept_bits;
    logic        kept_correction;
    logic [7:0]  data_check;

    l2c_ecc_data_encode #(
      .ODD_WORD (word % 2)
    ) u_encode (
      .data    (base[64*word +: 64]),
      .address (11'd0),
      .check   (data_check)
    );

    assign base_check[8*word +: 8] = data_check ^ address_check_q[word];

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_kept
      assign kept_bits[8*byte_index +: 8] = {8{~strobe_q[8*word + byte_index]}};
    end

    assign kept_correction = |((corrected_word[word] ^ read_data_q[64*word +: 64]) & kept_bits);
    assign merged_check[8*word +: 8] = base_check[8*word +: 8] ^ (kept_correction ? syndrome[word] : 8'h00);

    assign raw_word[word] = unchanged | row_keep;
    assign write_data[64*word +: 64] = (raw_word[word] ? read_data_q[64*word +: 64] : merged[64*word +: 64]) ^ inject_data_flip[64*word +: 64];
    assign write_check[8*word +: 8] = (raw_word[word] ? read_check_q[8*word +: 8] : merged_check[8*word +: 8]) ^ inject_check_flip[8*word +: 8];
  end

  // ------------------------------------------------------------
  //  Stage E: row write
  // ------------------------------------------------------------

  logic write_enable;

  always_comb begin
    case (lookup.kind)
      KIND_WRITE:     write_enable = live & (execute_stage_q.outcome == OUTCOME_HIT);
      KIND_INSTALL:   write_enable = live & execute_stage_q.writes_data;
      KIND_ROW_CHECK: write_enable = live;
      default:        write_enable = 1'b0;
    endcase
  end

  assign write_way = write_enable ? 8'(1 << execute_stage_q.way) : 8'h00;
  assign write_row = row;

  // Rows installed into a way that retired in flight belong to an invalid entry, so the
  // injection waits for the refetch's install
  assign inject_candidate = write_enable & ~execute_stage_q.install_retired;
  assign inject_address = {(lookup.kind == KIND_ROW_CHECK) ? execute_stage_q.line_tag : lookup.tag, lookup.set, lookup.half};

  // ------------------------------------------------------------
  //  Stage E: port outcome
  // ------------------------------------------------------------

  logic port_live;
  logic port_hit;
  logic hit_broken;
  logic hit_corrected;

  assign port_live = live & is_port(lookup.source);
  assign port_hit = port_live & (execute_stage_q.outcome == OUTCOME_HIT);
  assign hit_broken = port_hit & beat_broken;
  assign hit_corrected = port_hit & beat_corrected & ~beat_broken;

  always_comb begin
    event_kind = EVENT_COMMIT;
    event_error = 1'b0;
    case (execute_stage_q.outcome)
      OUTCOME_HIT: begin
        if (beat_broken) begin
          if (!execute_stage_q.line_dirty) begin
            event_kind = EVENT_REPLAY;
          end
          event_error = execute_stage_q.line_dirty;
        end
      end
      OUTCOME_ERROR: begin
        event_error = 1'b1;
      end
      OUTCOME_REPLAY: begin
        event_kind = EVENT_REPLAY;
      end
      OUTCOME_PARK: begin
        event_kind = EVENT_PARK;
      end
      default: begin
      end
    endcase
  end

  assign port0_event = port_live & (lookup.source == SOURCE_PORT0);
  assign port1_event = port_live & (lookup.source == SOURCE_PORT1);
  assign event_park = execute_stage_q.park_mask;
  assign event_park_line = execute_stage_q.park_line;
  assign event_rdata = (port_hit && lookup.kind == KIND_READ && !beat_broken)
                     ? (lookup.beat ? {corrected_word[3], corrected_word[2]} : {corrected_word[1], corrected_word[0]})
                     : 128'd0;

  // ------------------------------------------------------------
  //  Stage E: fills
  // ------------------------------------------------------------

  logic evict_live;
  logic check_live;

  assign install_done = live & (lookup.kind == KIND_INSTALL);
  assign install_entry = lookup.index[1:0];
  assign install_half = lookup.half;
  assign install_replayed = execute_stage_q.outcome == OUTCOME_REPLAY;

  assign evict_live = live & (lookup.kind == KIND_EVICT_READ);
  assign capture_valid = evict_live;
  assign capture_half = lookup.half;
  assign capture_data = merged;
  assign capture_poison = row_broken;

  // ------------------------------------------------------------
  //  Stage E: error handling
  // ------------------------------------------------------------

  logic check_corrected;
  logic check_broken;
  logic evict_corrected;
  logic evict_broken;
  logic line_lost;

  assign check_live = live & (lookup.kind == KIND_ROW_CHECK);

  // Cancelled clean write hits, from stage R or from this stage
  logic write_cancelled;

  assign write_cancelled = execute_cancelled_q
                         | (lookup.valid & ~live & (lookup.kind == KIND_WRITE)
                            & (execute_stage_q.outcome == OUTCOME_HIT) & ~execute_stage_q.line_dirty);
  assign check_corrected = check_live & row_corrected & ~row_broken;
  assign check_broken = check_live & row_broken & execute_stage_q.line_valid & ~execute_stage_q.line_broken;
  assign evict_corrected = evict_live & row_corrected & ~row_broken;
  assign evict_broken = evict_live & row_broken;
  assign line_lost = hit_broken | check_broken;

  assign data_log = hit_broken | hit_corrected | evict_broken | evict_corrected | check_broken | (check_corrected & lookup.report);
  assign data_log_cause = (hit_broken | evict_broken | check_broken) ? CAUSE_DATA_UNCORRECTABLE : CAUSE_DATA_CORRECTED;
  assign data_log_way = execute_stage_q.way;
  assign data_log_syndrome = error_syndrome;
  assign data_log_address = inject_address;

  assign data_count = hit_corrected | evict_corrected | (check_corrected & lookup.report);
  assign data_count_way = execute_stage_q.way;
  assign data_count_set = lookup.set;

  assign data_retire = hit_broken | evict_broken | check_broken;
  assign data_retire_way = execute_stage_q.way;

  assign data_fault_corrected = hit_corrected | evict_corrected | check_corrected;
  assign data_fault_uncorrectable = (hit_broken & execute_stage_q.line_dirty) | evict_broken | (check_broken & execute_stage_q.line_dirty);

  // Lost lines are dropped by a maintenance request; corrected reads get their row rewritten.
  // A write hit on a clean line has already set the dirty bit in D, so its drop clears it,
  // and a cancelled one is restored to a valid clean entry.
  always_comb begin
    maintenance_lookup = '0;
    maintenance_lookup.valid = 1'b1;
    maintenance_lookup.source = SOURCE_MAINTENANCE;
    maintenance_lookup.kind = KIND_ROW_CHECK;
    if (line_lost || write_cancelled) begin
      maintenance_lookup.kind = KIND_LINE_DROP;
    end
    maintenance_lookup.restore = write_cancelled;
    maintenance_lookup.tag = (lookup.kind == KIND_ROW_CHECK) ? execute_stage_q.line_tag : lookup.tag;
    maintenance_lookup.set = lookup.set;
    maintenance_lookup.half = lookup.half;
    maintenance_lookup.way = execute_stage_q.way;
    maintenance_lookup.clear_dirty = (lookup.kind == KIND_WRITE) & ~execute_stage_q.line_dirty;
  end

  assign maintenance_push = line_lost | (hit_corrected & (lookup.kind == KIND_READ)) | write_cancelled;

endmodule
