// ==============================================================
//  checker_drop_reset_observers.sv  Observers for the drop reset proof
// ==============================================================

// Each observer is bound into both copies and reads only. The copies may
// differ in the delayed drop flag while the delayed lookup is invalid, and
// then in the registers that such a lookup loads. The observers show those
// registers only where they are read, so the induction can match them.

module checker_drop_observer
  import l2c_pkg::*;
(
  input lookup_t [1:0] lookup_q,
  input logic          drop_pending
);

  (* keep *) logic drop_pending_shown;

  assign drop_pending_shown = drop_pending & lookup_q[1].valid;

endmodule

// The outcome and park mask are read only under a valid result, and the
// LRU bits only with their write flag
module tag_copy_observer
  import l2c_pkg::*;
(
  input logic       result_valid_q,
  input outcome_t   result_outcome_q,
  input logic [3:0] result_park_q,
  input logic       lru_write_q,
  input logic [6:0] lru_write_bits_q
);

  (* keep *) outcome_t   result_outcome_shown;
  (* keep *) logic [3:0] result_park_shown;
  (* keep *) logic [6:0] lru_write_bits_shown;

  assign result_outcome_shown = result_valid_q ? result_outcome_q : OUTCOME_NONE;
  assign result_park_shown = result_valid_q ? result_park_q : 4'h0;
  assign lru_write_bits_shown = lru_write_q ? lru_write_bits_q : 7'h00;

endmodule

// --------------------------------------------------------------
//  Binds
// --------------------------------------------------------------

// The flag's second stage is passed alone. Binding the whole array packs it
// into one register of two bits, which the blacklist cannot split.
bind l2c_tag_checker checker_drop_observer u_observer (.lookup_q, .drop_pending (drop_pending_q[1]));
bind l2c_tag_checker_mutant checker_drop_observer u_observer (.lookup_q, .drop_pending (drop_pending_q[1]));
bind l2c_tag_pipe tag_copy_observer u_observer (.*);
