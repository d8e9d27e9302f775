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
  output logic           scrub_taken,

  // Arbiter
  output logic           request,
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

  // One push per cycle. The eviction and scrubber requests are held until taken, and a
  // pipeline request that finds no room is found again later.
  always_comb begin
    push = ~full & (execute_push_q | tag_push_q | evict_push | scrub_push);
    if (execute_push_q) begin
      pushed = execute_lookup_q;
    end else if (tag_push_q) begin
      pushed = tag_lookup_q;
    end else if (evict_push) begin
      pushed = evict_lookup;
    end else begin
      pushed = scrub_lookup;
    end
  end

  assign evict_taken = push & ~execute_push_q & ~tag_push_q & evict_push;
  assign scrub_taken = push & ~execute_push_q & ~tag_push_q & ~evict_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (grant) begin
        head_q <= head_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[tail_q[POINTER-1:0]] <= pushed;
    end
  end

  assign request = head_q != tail_q;
  assign head = entry_q[head_q[POINTER-1:0]];

  // ------------------------------------------------------------
  //  Pending drops of failed write hits
  // ------------------------------------------------------------

  // Every other lookup is replayed until such a drop is granted, because the entry reads
  // dirty until then. One that found the queue full is not counted.
  logic             execute_clear;
  logic [POINTER:0] clear_count_q;

  assign execute_clear = execute_push_q & (execute_lookup_q.kind == KIND_LINE_DROP) & execute_lookup_q.clear_dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count_q <= '0;
    end else begin
      clear_count_q <= clear_count_q + (POINTER+1)'(push & execute_clear)
                     - (POINTER+1)'(grant & (head.kind == KIND_LINE_DROP) & head.clear_dirty);
    end
  end

  assign drop_pending = execute_clear | (clear_count_q != '0);

endmodule
