// ==============================================================
//  l2c_arbiter.sv  Round-robin lookup grant and tag macro drive
// ==============================================================

module l2c_arbiter
  import l2c_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           open,

  // Requesters
  input  logic           port0_request,
  input  lookup_t        port0_candidate,
  output logic           port0_grant,
  input  logic           port1_request,
  input  lookup_t        port1_candidate,
  output logic           port1_grant,
  input  logic           writeback_request,
  input  lookup_t        writeback_candidate,
  output logic           writeback_grant,
  input  logic           refill_request,
  input  lookup_t        refill_candidate,
  output logic           refill_grant,
  input  logic           maintenance_request,
  input  logic           maintenance_background,
  input  lookup_t        maintenance_candidate,
  output logic           maintenance_grant,

  // Slot rules
  input  logic           stall,
  input  logic           row_write_in_d,
  input  logic [7:0]     row_in_d,
  input  logic           selftest_armed,
  output logic           port_granted,

  // Lookup register
  output lookup_t        lookup,

  // Tag macros
  input  logic           tag_write,
  input  logic [6:0]     tag_write_set,
  input  logic [255:0]   tag_write_data,
  input  logic [255:0]   tag_write_flip,
  input  logic           sweep_active,
  input  logic [6:0]     sweep_set,
  input  logic [255:0]   sweep_data,
  output logic           tag_ce,
  output logic           tag_we,
  output logic [6:0]     tag_addr,
  output logic [255:0]   tag_wdata
);

  // ------------------------------------------------------------
  //  Candidates
  // ------------------------------------------------------------

  lookup_t [3:0] candidate;
  logic [3:0] requesting;

  assign candidate[0] = port0_candidate;
  assign candidate[1] = port1_candidate;
  assign candidate[2] = writeback_request ? writeback_candidate : refill_candidate;
  assign candidate[3] = maintenance_candidate;

  assign requesting = {maintenance_request, writeback_request | refill_request, port1_request, port0_request};

  // ------------------------------------------------------------
  //  Same-row hold
  // ------------------------------------------------------------

  // A lookup one or two slots behind a row write would read the row before it is written
  logic       row_write_in_t;
  logic [3:0] eligible;

  assign row_write_in_t = lookup.valid & is_write_class(lookup.kind);

  function automatic logic held(lookup_t candidate_lookup);
    return (row_write_in_t & ({candidate_lookup.set, candidate_lookup.half} == {lookup.set, lookup.half}))
         | (row_write_in_d & ({candidate_lookup.set, candidate_lookup.half} == row_in_d));
  endfunction

  // A background request takes only a slot that no other requester wants
  for (genvar requester = 0; requester < 3; requester++) begin : g_eligible
    assign eligible[requester] = requesting[requester] & ~held(candidate[requester]);
  end

  assign eligible[3] = requesting[3] & ~held(candidate[3]) & ~(maintenance_background & (|requesting[2:0]));

  // ------------------------------------------------------------
  //  Round robin
  // ------------------------------------------------------------

  logic       write_q;
  logic [1:0] priority_q;
  logic [3:0] grant;
  logic [1:0] granted;
  logic       any_grant;

  always_comb begin
    grant = '0;
    granted = '0;
    any_grant = 1'b0;
    if (open && !stall && !write_q) begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (eligible[2'(priority_q + 2'(offset))]) begin
          granted = 2'(priority_q + 2'(offset));
          any_grant = 1'b1;
        end
      end
    end
    if (any_grant) begin
      grant[granted] = 1'b1;
    end
  end

  assign port0_grant = grant[0];
  assign port1_grant = grant[1];
  assign writeback_grant = grant[2] & writeback_request;
  assign refill_grant = grant[2] & ~writeback_request;
  assign maintenance_grant = grant[3];
  assign port_granted = grant[0] | grant[1];

  // ------------------------------------------------------------
  //  Lookup register
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '0;
      lookup <= '0;
    end else begin
      lookup.valid <= any_grant;
      if (any_grant) begin
        priority_q <= granted + 2'd1;
        lookup <= candidate[granted];
        lookup.selftest <= selftest_armed & (grant[0] | grant[1]);
      end
    end
  end

  // ------------------------------------------------------------
  //  Tag macro drive
  // ------------------------------------------------------------

  // Tag writes of stage D and of the sweep are registered and made one edge later, so the
  // write data pins are driven from flip-flops; no read is granted while one is pending
  logic [6:0]   write_set_q;
  logic [255:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= sweep_active | tag_write;
    end
  end

  logic write_clk;

  l2c_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sweep_active | tag_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (sweep_active) begin
      write_set_q <= sweep_set;
      write_data_q <= sweep_data;
    end else begin
      write_set_q <= tag_write_set;
      write_data_q <= tag_write_data ^ tag_write_flip;
    end
  end

  assign tag_ce = write_q | any_grant;
  assign tag_we = write_q;
  assign tag_addr = write_q ? write_set_q : candidate[granted].set;
  assign tag_wdata = write_data_q;

  // ------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      one_grant: assert ((grant & (grant - 4'd1)) == 4'd0);
      no_read_on_tag_write: assert (!(write_q && any_grant));
    end
  end

endmodule
