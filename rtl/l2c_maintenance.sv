// ==============================================================
//  l2c_maintenance.sv  Queue of repair and tag check requests
// ==============================================================

module l2c_maintenance
  import l2c_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Sources, in priority order
  input  logic           execute_push,
  input  lookup_t        execute_lookup,
  input  logic           tag_push,
  input  lookup_t        tag_lookup,
  input  logic           evict_push,
  input  logic [6:0]     evict_set,
  output logic           evict_taken,
  input  logic           scrub_push,
  input  lookup_t        scrub_lookup,
  input  logic           scrub_background,
  output logic           scrub_taken,

  // Write hit to a clean line in D
  input  logic           clean_write_hit,

  // Arbiter
  output logic           request,
  output logic           background,
  output lookup_t        head,
  input  logic           grant,

  // Drops that clear a dirty bit, from stage E to their grant
  output logic           drop_pending
);

  localparam int POINTER = $clog2(MAINTENANCE_DEPTH);

  lookup_t [MAINTENANCE_DEPTH-1:0] entry_q;
  logic [POINTER:0] head_q;
  logic [POINTER:0] tail_q;
  logic             full;
  logic             push;
  lookup_t          pushed;
  lookup_t          evict_lookup;

  assign full = (head_q[POINTER] != tail_q[POINTER]) & (head_q[POINTER-1:0] == tail_q[POINTER-1:0]);

  // Pipeline requests enter a cycle late, to keep the queue off the corrector's path
  logic    execute_push_q;
  lookup_t execute_lookup_q;
  logic    tag_push_q;
  lookup_t tag_lookup_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_push_q <= 1'b0;
      tag_push_q <= 1'b0;
    end else begin
      execute_push_q <= execute_push;
      tag_push_q <= tag_push;
    end
  end

  always_ff @(posedge clk) begin
    execute_lookup_q <= execute_lookup;
    tag_lookup_q <= tag_lookup;
  end

  always_comb begin
    evict_lookup = '0;
    evict_lookup.valid = 1'b1;
    evict_lookup.source = SOURCE_MAINTENANCE;
    evict_lookup.kind = KIND_TAG_CHECK;
    evict_lookup.set = evict_set;
  end

  // The drop of a failed or cancelled write hit on a clean line bypasses the queue, so it is
  // never lost
  logic execute_clear;
  logic execute_queued;

  assign execute_clear = execute_push_q & (execute_lookup_q.kind == KIND_LINE_DROP) & execute_lookup_q.clear_dirty;
  assign execute_queued = execute_push_q & ~execute_clear;

  // One push per cycle. The eviction and scrubber requests are held until taken, and a
  // pipeline request that finds no room is found again later. The scrubber's tag check
  // enters the queue only once it has waited for an idle slot for too long.
  logic scrub_queued;

  assign scrub_queued = scrub_push & ~scrub_background;

  always_comb begin
    push = ~full & (execute_queued | tag_push_q | evict_push | scrub_queued);
    if (execute_queued) begin
      pushed = execute_lookup_q;
    end else if (tag_push_q) begin
      pushed = tag_lookup_q;
    end else if (evict_push) begin
      pushed = evict_lookup;
    end else begin
      pushed = scrub_lookup;
    end
  end

  assign evict_taken = push & ~execute_queued & ~tag_push_q & evict_push;

  logic    queue_grant;
  logic    background_grant;
  lookup_t queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (queue_grant) begin
        head_q <= head_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[tail_q[POINTER-1:0]] <= pushed;
    end
  end

  assign queue_head = entry_q[head_q[POINTER-1:0]];

  // ------------------------------------------------------------
  //  Clearing drops
  // ------------------------------------------------------------

  // A pending drop replays every other lookup in T, so only the lookups already past T when
  // the first drop arrives can add more. The failing lookup and three behind it need four
  // entries at most.
  localparam int DROPS = 4;

  logic [DROPS-1:0] drop_valid_q;
  logic [22:0]      drop_tag_q [DROPS];
  logic [6:0]       drop_set_q [DROPS];
  logic             drop_half_q [DROPS];
  logic [2:0]       drop_way_q [DROPS];
  logic             drop_restore_q [DROPS];
  logic             drop_grant;
  logic [DROPS-1:0] drop_valid_next;
  logic [1:0]       drop_slot;

  assign drop_grant = grant & drop_valid_q[0];
  assign queue_grant = grant & ~drop_valid_q[0] & ~background;
  assign background_grant = grant & background;

  always_comb begin
    drop_valid_next = drop_grant ? {1'b0, drop_valid_q[DROPS-1:1]} : drop_valid_q;
    drop_slot = '0;
    for (int entry = DROPS - 1; entry >= 0; entry--) begin
      if (!drop_valid_next[entry]) begin
        drop_slot = 2'(entry);
      end
    end
    if (execute_clear) begin
      drop_valid_next[drop_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid_q <= '0;
    end else begin
      drop_valid_q <= drop_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_grant) begin
      for (int entry = 0; entry < DROPS - 1; entry++) begin
        drop_tag_q[entry] <= drop_tag_q[entry + 1];
        drop_set_q[entry] <= drop_set_q[entry + 1];
        drop_half_q[entry] <= drop_half_q[entry + 1];
        drop_way_q[entry] <= drop_way_q[entry + 1];
        drop_restore_q[entry] <= drop_restore_q[entry + 1];
      end
    end
    if (execute_clear) begin
      drop_tag_q[drop_slot] <= execute_lookup_q.tag;
      drop_set_q[drop_slot] <= execute_lookup_q.set;
      drop_half_q[drop_slot] <= execute_lookup_q.half;
      drop_way_q[drop_slot] <= execute_lookup_q.way;
      drop_restore_q[drop_slot] <= execute_lookup_q.restore;
    end
  end

  assign drop_pending = execute_clear | drop_valid_q[0];

  // ------------------------------------------------------------
  //  Queue hold
  // ------------------------------------------------------------

  // Queued requests wait in A while a clearing drop may be pending when they reach T. Row
  // checks are never replayed, and a replayed line drop is lost, which behind a cancelled
  // write could repeat without end. The hold starts with the first grant that could read the
  // dirty bit of a write hit to a clean line, since its drop is known only after E, and ends
  // two cycles after the last clearing drop's grant, when the slot left empty for that drop's
  // tag write follows.
  logic [1:0] clean_write_q;
  logic       drop_pending_q;
  logic       queue_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_write_q <= '0;
      drop_pending_q <= 1'b0;
      queue_hold_q <= 1'b0;
    end else begin
      clean_write_q <= {clean_write_q[0], clean_write_hit};
      drop_pending_q <= drop_pending;
      queue_hold_q <= (|clean_write_q) | drop_pending | drop_pending_q;
    end
  end

  // ------------------------------------------------------------
  //  Arbiter request
  // ------------------------------------------------------------

  // A scrubber tag check that has not waited long is offered alone, with the queue empty,
  // and the arbiter grants it only a slot that no other requester wants
  logic queue_request;

  assign queue_request = (head_q != tail_q) & ~queue_hold_q;
  assign background = scrub_push & scrub_background & (head_q == tail_q) & ~drop_valid_q[0] & ~queue_hold_q;
  assign request = drop_valid_q[0] | queue_request | background;

  assign scrub_taken = (push & ~execute_queued & ~tag_push_q & ~evict_push) | background_grant;

  always_comb begin
    head = queue_head;
    if (drop_valid_q[0]) begin
      head = '0;
      head.clear_dirty = 1'b1;
      head.restore = drop_restore_q[0];
      head.valid = 1'b1;
      head.source = SOURCE_MAINTENANCE;
      head.kind = KIND_LINE_DROP;
      head.tag = drop_tag_q[0];
      head.set = drop_set_q[0];
      head.half = drop_half_q[0];
      head.way = drop_way_q[0];
    end else if (background) begin
      head = scrub_lookup;
    end
  end

  // ------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      no_lost_drop: assert (!(execute_clear && drop_valid_q[DROPS-1] && !drop_grant));
    end
  end

endmodule
