// ==============================================================
//  l2c_tag_pipe.sv  Tag check, compare, victim and tag update
// ==============================================================

module l2c_tag_pipe
  import l2c_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Stage T inputs
  input  lookup_t                 lookup,
  input  logic [255:0]            tag_read_data,
  input  logic [7:0]              retire_mask,
  input  logic [REFILLS-1:0]      refill_busy,
  input  logic [REFILLS-1:0]      refill_filling,
  input  logic [REFILLS-1:0]      refill_served,
  input  logic [REFILLS-1:0]      refill_reserved,
  input  logic [REFILLS*30-1:0]   refill_line,
  input  logic [REFILLS*3-1:0]    refill_way,
  input  logic                    writeback_busy,
  input  logic [29:0]             writeback_line,
  input  logic                    writeback_free,
  input  logic                    drop_pending,
  input  logic [1:0]              flush,
  input  logic                    sweep_active,
  input  logic [6:0]              sweep_set,

  // Stage D results
  output stage_t                  stage,
  output logic [7:0]              data_read,
  output logic [7:0]              data_row,
  output logic                    row_write_in_d,
  output logic [7:0]              row_in_d,
  output logic                    stall,

  output logic                    tag_write,
  output logic [6:0]              tag_write_set,
  output logic [255:0]            tag_write_data,
  output logic [2:0]              tag_write_way,
  output logic [29:0]             tag_write_line,
  output logic                    tag_write_entry,

  output logic                    refill_allocate,
  output logic [1:0]              refill_allocate_entry,
  output logic [29:0]             refill_allocate_line,
  output logic [2:0]              refill_allocate_way,
  output logic                    refill_allocate_wait,

  output logic                    writeback_allocate,
  output logic [29:0]             writeback_allocate_line,
  output logic [2:0]              writeback_allocate_way,
  output logic                    writeback_allocate_poison,

  output logic                    tag_check_request,
  output lookup_t                 tag_check_lookup,
  output logic                    tag_check_done,
  output logic                    tag_check_open,

  output logic                    tag_log,
  output logic [2:0]              tag_log_cause,
  output logic [2:0]              tag_log_way,
  output logic [6:0]              tag_log_syndrome,
  output logic [30:0]             tag_log_address,
  output logic                    tag_count,
  output logic [2:0]              tag_count_way,
  output logic                    tag_retire,
  output logic [2:0]              tag_retire_way,
  output logic                    tag_fault_corrected,
  output logic                    tag_fault_uncorrectable,

  output check_t                  check
);

  localparam logic [3:0] ALL_REFILLS = 4'((1 << REFILLS) - 1);

  // ------------------------------------------------------------
  //  Stage T: entry check
  // ------------------------------------------------------------

  logic [24:0] payload [WAYS];
  logic [6:0]  syndrome [WAYS];
  logic [7:0]  corrected;
  logic [7:0]  broken;

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    l2c_ecc_tag_decode #(
      .ODD_WAY (way % 2)
    ) u_decode (
      .payload           (tag_read_data[32*way +: 25]),
      .check             (tag_read_data[32*way+25 +: 7]),
      .address           ({3'(way), lookup.set}),
      .corrected_payload (payload[way]),
      .syndrome          (syndrome[way]),
      .corrected         (corrected[way]),
      .uncorrectable     (broken[way])
    );
  end

  // ------------------------------------------------------------
  //  Stage T: compares
  // ------------------------------------------------------------

  logic [7:0] match;
  logic [7:0] dirty;
  logic [7:0] hit_onehot;
  logic [7:0] poison_onehot;
  logic [7:0] evictable;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign match[way] = ~broken[way] & (payload[way][22:0] == lookup.tag);
    assign dirty[way] = payload[way][24];
    assign hit_onehot[way] = match[way] & payload[way][23];
    assign poison_onehot[way] = match[way] & ~payload[way][23] & payload[way][24];
    assign evictable[way] = retire_mask[way] & ~broken[way] & (payload[way][23] | payload[way][24]);
  end

  logic [2:0] hit_way;

  always_comb begin
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit_onehot[way]) begin
        hit_way = 3'(way);
      end
    end
  end

  // ------------------------------------------------------------
  //  Stage T: refill and write-back match
  // ------------------------------------------------------------

  logic [29:0] line;
  logic [3:0]  buffer_match;
  logic [7:0]  refill_target;

  assign line = {lookup.tag, lookup.set};

  always_comb begin
    buffer_match = '0;
    refill_target = '0;
    for (int entry = 0; entry < REFILLS; entry++) begin
      buffer_match[entry] = refill_filling[entry] & (refill_line[30*entry +: 30] == line);
      if (refill_busy[entry] && refill_line[30*entry +: 7] == lookup.set) begin
        refill_target[refill_way[3*entry +: 3]] = 1'b1;
      end
    end
    buffer_match[WRITEBACK_ENTRY] = writeback_busy & (writeback_line == line);
  end

  // ------------------------------------------------------------
  //  Stage T: decision
  // ------------------------------------------------------------

  logic       result_valid_q;
  lookup_t    result_lookup_q;
  outcome_t   result_outcome_q;
  logic [3:0] result_park_q;
  logic       result_miss_q;
  logic       result_tag_intent_q;
  logic       result_retired_q;

  logic       conflict;
  outcome_t   outcome;
  logic [3:0] park_mask;
  logic       miss;
  logic       tag_intent;
  logic       port_lookup;

  assign port_lookup = is_port(lookup.source);
  // Tag rows are written one edge after stage D, so both older lookups still in flight count
  logic       update_valid_q;
  logic       update_intent_q;
  logic [6:0] update_set_q;
  logic       update_row_write_q;
  logic [1:0] update_rewind_q;

  // A failed or cancelled write hit on a clean line has left its entry dirty, so every other
  // lookup is replayed until the drop that clears the bit has passed
  logic clearing_drop;

  assign clearing_drop = (lookup.kind == KIND_LINE_DROP) & lookup.clear_dirty;
  assign conflict = (result_valid_q & result_tag_intent_q & (result_lookup_q.set == lookup.set))
                  | (update_valid_q & update_intent_q & (update_set_q == lookup.set))
                  | (drop_pending & ~clearing_drop);

  // A write hit sets the dirty bit of a clean line in D, and an older lookup of its port that
  // is replayed or parked cancels it when it reaches E. The write is replayed instead while
  // such a lookup is in D or one stage further, because its restore would write the tags of
  // the set and replay that lookup again. A rewind from E meets it in D, before the write.
  logic       clean_write;
  logic [1:0] port_rewinding;

  assign clean_write = (lookup.kind == KIND_WRITE) & (|hit_onehot) & ~(|(hit_onehot & dirty));
  assign port_rewinding = update_rewind_q
                        | ((result_valid_q & is_port(result_lookup_q.source)
                            & ((result_outcome_q == OUTCOME_REPLAY) | (result_outcome_q == OUTCOME_PARK)))
                           ? 2'(1 << result_lookup_q.source[0]) : 2'b00);

  always_comb begin
    outcome = OUTCOME_NONE;
    park_mask = '0;
    miss = 1'b0;
    tag_intent = 1'b0;
    case (lookup.kind)
      KIND_READ, KIND_WRITE: begin
        if (lookup.force_error) begin
          outcome = OUTCOME_ERROR;
        end else if (conflict) begin
          outcome = OUTCOME_REPLAY;
        end else if (|buffer_match) begin
          outcome = OUTCOME_PARK;
          park_mask = buffer_match;
        end else if (clean_write && port_rewinding[lookup.source[0]]) begin
          outcome = OUTCOME_REPLAY;
        end else if (|hit_onehot) begin
          outcome = OUTCOME_HIT;
          tag_intent = clean_write;
        end else if ((|poison_onehot) || (|broken)) begin
          outcome = OUTCOME_ERROR;
        end else begin
          outcome = OUTCOME_PARK;
          miss = 1'b1;
          tag_intent = 1'b1;
        end
      end
      // An install into a way that retired while its refill was out writes its rows but
      // leaves the entry invalid, so the waiting requests miss again
      KIND_INSTALL: begin
        if (lookup.half && conflict) begin
          outcome = OUTCOME_REPLAY;
        end else begin
          tag_intent = lookup.half & ~retire_mask[lookup.way];
        end
      end
      KIND_LINE_DROP: begin
        if (conflict) begin
          outcome = OUTCOME_REPLAY;
        end else begin
          tag_intent = ~broken[lookup.way] & payload[lookup.way][23] & (payload[lookup.way][22:0] == lookup.tag);
        end
      end
      KIND_TAG_CHECK: begin
        if (conflict) begin
          outcome = OUTCOME_REPLAY;
        end else begin
          tag_intent = (|corrected) | (|evictable);
        end
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------
  //  Stage T: pseudo-LRU read
  // ------------------------------------------------------------

  // Updates are written one edge after stage D, and the pending one is forwarded
  logic [6:0] lru_state [SETS];
  logic [6:0] lru_read;
  logic       lru_update;
  logic [6:0] lru_next;
  logic       lru_write_q;
  logic [6:0] lru_write_set_q;
  logic [6:0] lru_write_bits_q;

  always_comb begin
    lru_read = lru_state[lookup.set];
    if (lru_write_q && lru_write_set_q == lookup.set) begin
      lru_read = lru_write_bits_q;
    end
  end

  // ------------------------------------------------------------
  //  Tag result register
  // ------------------------------------------------------------

  logic [24:0] payload_q [WAYS];
  logic [7:0]  corrected_q;
  logic [7:0]  broken_q;
  logic [7:0]  hit_onehot_q;
  logic [2:0]  hit_way_q;
  logic [7:0]  excluded_q;
  logic [7:0]  evictable_q;
  logic [6:0]  syndrome_q [WAYS];
  logic        poison_hit_q;
  logic [6:0]  lru_q;

  logic lookup_live;

  assign lookup_live = lookup.valid & ~(is_port(lookup.source) & flush[lookup.source[0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_tag_intent_q <= 1'b0;
      result_miss_q <= 1'b0;
    end else begin
      result_valid_q <= lookup_live;
      result_tag_intent_q <= lookup_live & tag_intent;
      result_miss_q <= lookup_live & miss;
    end
  end

  always_ff @(posedge clk) begin
    result_lookup_q <= lookup;
    result_outcome_q <= outcome;
    result_park_q <= park_mask;
    result_retired_q <= retire_mask[lookup.way];
    for (int way = 0; way < WAYS; way++) begin
      payload_q[way] <= payload[way];
    end
    corrected_q <= corrected;
    broken_q <= broken;
    hit_onehot_q <= hit_onehot;
    hit_way_q <= hit_way;
    excluded_q <= retire_mask | broken | refill_target;
    evictable_q <= evictable;
    for (int way = 0; way < WAYS; way++) begin
      syndrome_q[way] <= syndrome[way];
    end
    poison_hit_q <= (|poison_onehot) & ~(|hit_onehot);
    lru_q <= lru_read;
  end

  // ------------------------------------------------------------
  //  Stage D: entry picks
  // ------------------------------------------------------------

  // The error reports and the retired entry to clear are picked here from registered flags,
  // off the tag macro's path
  logic [2:0] evict_way;
  logic [2:0] broken_way;
  logic [2:0] corrected_way;

  always_comb begin
    evict_way = '0;
    broken_way = '0;
    corrected_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (evictable_q[way]) begin
        evict_way = 3'(way);
      end
      if (broken_q[way]) begin
        broken_way = 3'(way);
      end
      if (corrected_q[way]) begin
        corrected_way = 3'(way);
      end
    end
  end

  // ------------------------------------------------------------
  //  Stage D: live lookup
  // ------------------------------------------------------------

  logic active;
  logic port_active;
  kind_t kind;

  assign kind = result_lookup_q.kind;
  assign active = result_valid_q & ~(is_port(result_lookup_q.source) & flush[result_lookup_q.source[0]]);
  assign port_active = active & is_port(result_lookup_q.source);

  // ------------------------------------------------------------
  //  Stage D: victim choice
  // ------------------------------------------------------------

  logic [2:0] victim_way;
  logic       victim_allowed;
  logic       victim_dirty;
  logic [1:0] free_entry;
  logic       free_found;

  assign victim_way = lru_victim(lru_q, ~excluded_q);
  assign victim_allowed = ~(&excluded_q);
  assign victim_dirty = payload_q[victim_way][24];

  // An entry kept for the other port's waiting miss is not free to this one
  always_comb begin
    free_entry = '0;
    free_found = 1'b0;
    for (int entry = REFILLS - 1; entry >= 0; entry--) begin
      if (!refill_busy[entry] && !(refill_reserved[entry] && refill_served[entry] == result_lookup_q.source[0])) begin
        free_entry = 2'(entry);
        free_found = 1'b1;
      end
    end
  end

  logic allocate;
  logic evict;
  logic evict_dirty;

  assign allocate = result_miss_q & free_found & victim_allowed & (~victim_dirty | writeback_free);
  assign evict_dirty = payload_q[evict_way][24];
  assign evict = (kind == KIND_TAG_CHECK) & (|evictable_q) & (~evict_dirty | writeback_free) & (result_outcome_q != OUTCOME_REPLAY);

  // ------------------------------------------------------------
  //  Stage D: final outcome
  // ------------------------------------------------------------

  // A lookup that waits for its own line's refill gets that refill's error; one that only
  // waits for a free entry does not
  outcome_t   final_outcome;
  logic [3:0] final_park;
  logic       final_park_line;

  always_comb begin
    final_outcome = result_outcome_q;
    final_park = result_park_q;
    final_park_line = 1'b1;
    if (result_miss_q) begin
      if (!free_found || !victim_allowed) begin
        final_park = ALL_REFILLS;
        final_park_line = 1'b0;
      end else if (victim_dirty && !writeback_free) begin
        final_park = 4'b1000;
        final_park_line = 1'b0;
      end else begin
        final_park = 4'(1 << free_entry);
      end
    end
  end

  // ------------------------------------------------------------
  //  Stage D: tag update
  // ------------------------------------------------------------

  logic        target_valid;
  logic [2:0]  target_way;
  logic [24:0] target_payload;
  logic        rewrite;
  logic        drop_dirty;

  // A dropped line keeps its dirty bit, so a dirty one is left poisoned. A failed write hit
  // set the bit of a clean line itself, and its drop clears it. The drop of a cancelled write
  // hit restores the entry valid and clean.
  assign drop_dirty = payload_q[result_lookup_q.way][24] & ~result_lookup_q.clear_dirty;

  always_comb begin
    target_valid = 1'b0;
    target_way = '0;
    target_payload = '0;
    rewrite = 1'b0;
    case (kind)
      KIND_READ, KIND_WRITE: begin
        if (result_outcome_q == OUTCOME_HIT) begin
          target_valid = result_tag_intent_q;
          target_way = hit_way_q;
          target_payload = {2'b11, result_lookup_q.tag};
        end else begin
          target_valid = allocate;
          target_way = victim_way;
          target_payload = {2'b00, result_lookup_q.tag};
        end
      end
      KIND_INSTALL: begin
        target_valid = result_tag_intent_q;
        target_way = result_lookup_q.way;
        target_payload = {2'b01, result_lookup_q.tag};
      end
      KIND_LINE_DROP: begin
        target_valid = result_tag_intent_q;
        target_way = result_lookup_q.way;
        target_payload = {drop_dirty, result_lookup_q.restore, result_lookup_q.tag};
      end
      KIND_TAG_CHECK: begin
        target_valid = evict;
        target_way = evict_way;
        target_payload = {2'b00, payload_q[evict_way][22:0]};
        rewrite = (|corrected_q) & (result_outcome_q != OUTCOME_REPLAY);
      end
      default: begin
      end
    endcase
  end

  // Both code words of each entry are made in parallel with the victim choice, which then
  // only selects between them. Broken entries are written back with two check bits
  // inverted, so they stay uncorrectable.
  for (genvar way = 0; way < WAYS; way++) begin : g_encode
    logic       is_target;
    logic [6:0] kept_check;
    logic [6:0] new_check;

    assign is_target = target_valid & (target_way == 3'(way));

    l2c_ecc_tag_encode #(
      .ODD_WAY (way % 2)
    ) u_encode_kept (
      .payload (payload_q[way]),
      .address ({3'(way), result_lookup_q.set}),
      .check   (kept_check)
    );

    l2c_ecc_tag_encode #(
      .ODD_WAY (way % 2)
    ) u_encode_new (
      .payload (target_payload),
      .address ({3'(way), result_lookup_q.set}),
      .check   (new_check)
    );

    assign tag_write_data[32*way +: 32] = is_target ? {new_check, target_payload}
                                                    : {kept_check ^ (broken_q[way] ? 7'h03 : 7'h00), payload_q[way]};
  end

  assign tag_write = active & (target_valid | rewrite);
  assign tag_write_set = result_lookup_q.set;

  // Writes of the lookup's own entry that leave it valid or dirty, for the injector; taken
  // from registers only, so they stay off the victim choice. A victim's invalidation, the
  // drop of a clean line and the restore of a cancelled write hit are not such writes.
  assign tag_write_entry = active & result_tag_intent_q
                         & ((kind == KIND_INSTALL) | ((kind == KIND_LINE_DROP) & drop_dirty)
                            | (is_port(result_lookup_q.source) & (result_outcome_q == OUTCOME_HIT)));
  assign tag_write_way = ((kind == KIND_INSTALL) || (kind == KIND_LINE_DROP)) ? result_lookup_q.way : hit_way_q;
  assign tag_write_line = {result_lookup_q.tag, result_lookup_q.set};

  // ------------------------------------------------------------
  //  Stage D: pseudo-LRU update
  // ------------------------------------------------------------

  logic [2:0] touch_way;

  assign touch_way = (result_outcome_q == OUTCOME_HIT) ? hit_way_q : victim_way;
  assign lru_update = port_active & ((result_outcome_q == OUTCOME_HIT) | allocate);
  assign lru_next = lru_touch(lru_q, touch_way);

  // The initialisation sweep clears the state row by row, so it needs no reset of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_write_q <= 1'b0;
    end else begin
      lru_write_q <= lru_update;
    end
  end

  always_ff @(posedge clk) begin
    lru_write_set_q <= result_lookup_q.set;
    lru_write_bits_q <= lru_next;
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      lru_state[sweep_set] <= '0;
    end else if (lru_write_q) begin
      lru_state[lru_write_set_q] <= lru_write_bits_q;
    end
  end

  // ------------------------------------------------------------
  //  Stage D: data array access
  // ------------------------------------------------------------

  logic [2:0] data_way;
  logic       reads_data;
  logic       writes_data;
  logic       port_hit;

  assign port_hit = (kind == KIND_READ || kind == KIND_WRITE) & (result_outcome_q == OUTCOME_HIT);
  assign data_way = port_hit ? hit_way_q : result_lookup_q.way;
  assign reads_data = port_hit | (kind == KIND_EVICT_READ) | (kind == KIND_ROW_CHECK);
  assign writes_data = (port_hit & (kind == KIND_WRITE)) | (kind == KIND_ROW_CHECK) | ((kind == KIND_INSTALL) & (result_outcome_q != OUTCOME_REPLAY));

  assign data_read = active ? ((port_hit ? hit_onehot_q : 8'h00) | ((kind == KIND_EVICT_READ || kind == KIND_ROW_CHECK) ? 8'(1 << result_lookup_q.way) : 8'h00)) : 8'h00;
  assign data_row = {result_lookup_q.set, result_lookup_q.half};
  assign row_write_in_d = result_valid_q & is_write_class(kind);
  assign row_in_d = data_row;

  // Stage after D: its tag write and its data write three edges later both fall on the
  // edges of the slot now in A, so the arbiter grants nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      update_intent_q <= 1'b0;
      update_row_write_q <= 1'b0;
      update_rewind_q <= '0;
    end else begin
      update_valid_q <= result_valid_q;
      update_intent_q <= result_tag_intent_q;
      update_row_write_q <= result_valid_q & is_write_class(kind);
      update_rewind_q <= (port_active & ((final_outcome == OUTCOME_REPLAY) | (final_outcome == OUTCOME_PARK)))
                         ? 2'(1 << result_lookup_q.source[0]) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    update_set_q <= result_lookup_q.set;
  end

  assign stall = (update_valid_q & update_intent_q) | update_row_write_q;


  // ------------------------------------------------------------
  //  Stage D: record for stage R
  // ------------------------------------------------------------

  always_comb begin
    stage.lookup = result_lookup_q;
    stage.lookup.valid = active;
    stage.outcome = final_outcome;
    stage.park_mask = final_park;
    stage.park_line = final_park_line;
    stage.way = data_way;
    stage.reads_data = reads_data;
    stage.writes_data = writes_data;
    stage.line_valid = payload_q[data_way][23];
    stage.line_dirty = payload_q[data_way][24];
    stage.line_broken = broken_q[data_way];
    stage.line_tag = payload_q[data_way][22:0];
    stage.install_retired = (kind == KIND_INSTALL) & result_retired_q;
  end

  // ------------------------------------------------------------
  //  Stage D: refill and write-back allocation
  // ------------------------------------------------------------

  assign refill_allocate = port_active & allocate;
  assign refill_allocate_entry = free_entry;
  assign refill_allocate_line = {result_lookup_q.tag, result_lookup_q.set};
  assign refill_allocate_way = victim_way;
  assign refill_allocate_wait = victim_dirty;

  assign writeback_allocate = (port_active & allocate & victim_dirty) | (active & evict & evict_dirty);
  assign writeback_allocate_way = (kind == KIND_TAG_CHECK) ? evict_way : victim_way;
  assign writeback_allocate_line = {payload_q[writeback_allocate_way][22:0], result_lookup_q.set};
  assign writeback_allocate_poison = ~payload_q[writeback_allocate_way][23];

  // ------------------------------------------------------------
  //  Stage D: tag error reports
  // ------------------------------------------------------------

  logic any_broken;
  logic any_corrected;
  logic broken_reported;
  logic corrected_rewritten;

  assign any_broken = |broken_q;
  assign any_corrected = |corrected_q;
  assign broken_reported = any_broken & (is_port(result_lookup_q.source) | ((kind == KIND_TAG_CHECK) & result_lookup_q.report));

  // A correctable entry is logged and counted by the lookup whose tag write rewrites it,
  // because several lookups can read it before that write. Every tag write rewrites the
  // whole set corrected, and a lookup that writes no tags asks for a check that does.
  assign corrected_rewritten = tag_write & any_corrected;

  assign tag_log = (active & broken_reported) | corrected_rewritten;
  assign tag_log_cause = broken_reported ? CAUSE_TAG_UNCORRECTABLE : CAUSE_TAG_CORRECTED;
  assign tag_log_way = broken_reported ? broken_way : corrected_way;
  assign tag_log_syndrome = broken_reported ? syndrome_q[broken_way] : syndrome_q[corrected_way];
  // Only the set of a tag error's address is defined, so lookups other than those of the
  // core ports log tag bits 0
  assign tag_log_address = {is_port(result_lookup_q.source) ? result_lookup_q.tag : 23'd0, result_lookup_q.set, result_lookup_q.half};
  assign tag_count = corrected_rewritten;
  assign tag_count_way = corrected_way;
  assign tag_retire = active & broken_reported;
  assign tag_retire_way = broken_way;
  assign tag_fault_corrected = active & any_corrected;
  assign tag_fault_uncorrectable = active & (any_broken | (port_active & (result_outcome_q == OUTCOME_ERROR) & poison_hit_q));

  always_comb begin
    tag_check_lookup = '0;
    tag_check_lookup.valid = 1'b1;
    tag_check_lookup.source = SOURCE_MAINTENANCE;
    tag_check_lookup.kind = KIND_TAG_CHECK;
    tag_check_lookup.tag = result_lookup_q.tag;
    tag_check_lookup.set = result_lookup_q.set;
  end

  // A tag check clears one retired entry at a time and asks again for the rest. The error
  // log also learns whether the check left its set clear, since it keeps a retirement's
  // check until then.
  logic [7:0] evict_left;
  logic       check_clear;

  assign evict_left = evictable_q & ~(8'(1 << evict_way));
  assign tag_check_request = active & (kind == KIND_TAG_CHECK ? (evict & (|evict_left)) : any_corrected);

  assign check_clear = (result_outcome_q != OUTCOME_REPLAY) & ~(|(evict ? evict_left : evictable_q));
  assign tag_check_done = active & (kind == KIND_TAG_CHECK) & check_clear;
  assign tag_check_open = active & (kind == KIND_TAG_CHECK) & ~check_clear;

  // ------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && lookup_live) begin
      one_frame_per_line: assert ((hit_onehot & (hit_onehot - 8'd1)) == 8'd0);
    end
  end

  // ------------------------------------------------------------
  //  Results for the checker
  // ------------------------------------------------------------

  // Registered here, beside the logic that makes them, before they travel to the checker
  check_t check_next;

  always_comb begin
    check_next = '0;
    if (active) begin
      check_next.hit = port_hit;
      check_next.hit_way = port_hit ? hit_way_q : 3'd0;
      check_next.victim_way = allocate ? victim_way : 3'd0;
      check_next.outcome = final_outcome;
      check_next.park_mask = final_park;
      check_next.data_read = data_read;
      check_next.data_row = data_row;
      check_next.tag_write = tag_write;
      check_next.tag_write_data = tag_write ? tag_write_data : '0;
      check_next.lru_write = lru_update;
      check_next.lru_set = lru_update ? result_lookup_q.set : 7'd0;
      check_next.lru_bits = lru_update ? lru_next : 7'd0;
      check_next.check_done = tag_check_done;
      check_next.check_open = tag_check_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= '0;
    end else begin
      check <= check_next;
    end
  end

endmodule
