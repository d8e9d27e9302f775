// ==============================================================
//  maintenance_tag_bit_observers.sv  Observers for the queued tag bit proof
// ==============================================================

// Each observer is bound into both copies of the slice and reads only. It
// shows a register with tag bit 11 of its lookup cleared where the lookup is
// a row check or a tag check of the maintenance source, the two kinds whose
// tag the mutant may set. The equivalence check matches the
// observers of the two copies, so the induction knows that the copies differ
// in that bit and nowhere else.

package tag_bit_proof_pkg;

  import l2c_pkg::*;

  function automatic logic tag_unread(lookup_t entry);
    return entry.source == SOURCE_MAINTENANCE
        && (entry.kind == KIND_ROW_CHECK || entry.kind == KIND_TAG_CHECK);
  endfunction

  function automatic lookup_t tag_shown(lookup_t entry);
    tag_shown = entry;
    if (tag_unread(entry)) begin
      tag_shown.tag[11] = 1'b0;
    end
  endfunction

endpackage

// --------------------------------------------------------------
//  Maintenance queue
// --------------------------------------------------------------

// The unmutated copy also states that every request taken from the tag
// pipeline or the scrubber is of such a kind. Its mutated twin drives 1, so
// matching the two proves the statement on the unmutated copy.
module maintenance_observer
  import l2c_pkg::*;
  import tag_bit_proof_pkg::*;
#(
  parameter bit STATES_SOURCES = 1
) (
  input lookup_t [MAINTENANCE_DEPTH-1:0] entry_q,
  input lookup_t                         execute_lookup_q,
  input lookup_t                         tag_lookup_q,
  input logic                            tag_push_q,
  input logic                            scrub_push,
  input lookup_t                         scrub_lookup
);

  (* keep *) lookup_t [MAINTENANCE_DEPTH-1:0] entry_shown;
  (* keep *) lookup_t                         execute_shown;
  (* keep *) lookup_t                         tag_lookup_shown;
  (* keep *) logic                            sources_unread;

  always_comb begin
    for (int entry = 0; entry < MAINTENANCE_DEPTH; entry++) begin
      entry_shown[entry] = tag_shown(entry_q[entry]);
    end
  end

  assign execute_shown = tag_shown(execute_lookup_q);
  assign tag_lookup_shown = tag_shown(tag_lookup_q);
  assign sources_unread = STATES_SOURCES ? ((~tag_push_q | tag_unread(tag_lookup_q)) & (~scrub_push | tag_unread(scrub_lookup)))
                                         : 1'b1;

endmodule

// --------------------------------------------------------------
//  Lookup register and tag pipelines
// --------------------------------------------------------------

module arbiter_observer
  import l2c_pkg::*;
  import tag_bit_proof_pkg::*;
(
  input lookup_t lookup
);

  (* keep *) lookup_t lookup_shown;

  assign lookup_shown = tag_shown(lookup);

endmodule

// The tag compare of such a lookup is never a hit, so its hit registers are
// shown only with a hit outcome
module tag_pipe_observer
  import l2c_pkg::*;
  import tag_bit_proof_pkg::*;
(
  input lookup_t    result_lookup_q,
  input outcome_t   result_outcome_q,
  input logic [7:0] hit_onehot_q,
  input logic [2:0] hit_way_q,
  input logic       poison_hit_q
);

  (* keep *) lookup_t     result_shown;
  (* keep *) logic [11:0] hit_shown;

  assign result_shown = tag_shown(result_lookup_q);
  assign hit_shown = (tag_unread(result_lookup_q) && result_outcome_q != OUTCOME_HIT) ? 12'd0
                                                                                    : {hit_onehot_q, hit_way_q, poison_hit_q};

endmodule

module tag_checker_observer
  import l2c_pkg::*;
  import tag_bit_proof_pkg::*;
(
  input lookup_t [1:0] lookup_q
);

  (* keep *) lookup_t [1:0] lookup_shown;

  assign lookup_shown[0] = tag_shown(lookup_q[0]);
  assign lookup_shown[1] = tag_shown(lookup_q[1]);

endmodule

// --------------------------------------------------------------
//  Datapath and error log
// --------------------------------------------------------------

// A write cancelled in R is marked beside the execute register, which then holds that write,
// so the mark shows the whole lookup
module datapath_observer
  import l2c_pkg::*;
  import tag_bit_proof_pkg::*;
(
  input stage_t read_stage_q,
  input stage_t execute_stage_q,
  input logic   execute_cancelled_q
);

  (* keep *) stage_t read_stage_shown;
  (* keep *) stage_t execute_stage_shown;

  always_comb begin
    read_stage_shown = read_stage_q;
    read_stage_shown.lookup = tag_shown(read_stage_q.lookup);
    execute_stage_shown = execute_stage_q;
    if (!execute_cancelled_q) begin
      execute_stage_shown.lookup = tag_shown(execute_stage_q.lookup);
    end
  end

endmodule

// Both address registers load every cycle, and bit 19 (tag bit 11) is read
// only with its log flag
module error_log_observer (
  input logic        data_log_q,
  input logic [30:0] data_log_address_q,
  input logic        tag_log_q,
  input logic [30:0] tag_log_address_q
);

  (* keep *) logic [30:0] data_log_address_shown;
  (* keep *) logic [30:0] tag_log_address_shown;

  assign data_log_address_shown = {data_log_address_q[30:20], data_log_address_q[19] & data_log_q, data_log_address_q[18:0]};
  assign tag_log_address_shown = {tag_log_address_q[30:20], tag_log_address_q[19] & tag_log_q, tag_log_address_q[18:0]};

endmodule

// --------------------------------------------------------------
//  Binds
// --------------------------------------------------------------

bind l2c_maintenance maintenance_observer #(.STATES_SOURCES(1)) u_observer (.*);
bind l2c_maintenance_mutant maintenance_observer #(.STATES_SOURCES(0)) u_observer (.*);
bind l2c_arbiter arbiter_observer u_observer (.*);
bind l2c_tag_pipe tag_pipe_observer u_observer (.*);
bind l2c_tag_checker tag_checker_observer u_observer (.*);
bind l2c_datapath datapath_observer u_observer (.*);
bind l2c_error_log error_log_observer u_observer (.*);
