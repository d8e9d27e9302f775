// ==============================================================
//  l2c_tag_checker.sv  Delayed tag pipeline copy and comparator
// ==============================================================

module l2c_tag_checker
  import l2c_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Inputs of the main tag pipeline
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

  // Results of the main tag pipeline
  input  check_t                  main_check,

  input  logic                    fault_clear,
  output logic                    fault_lockstep
);

  // ------------------------------------------------------------
  //  Input delay
  // ------------------------------------------------------------

  lookup_t [1:0]            lookup_q;
  logic [255:0]             tag_read_data_q [2];
  logic [7:0]               retire_mask_q [2];
  logic [REFILLS-1:0]       refill_busy_q [2];
  logic [REFILLS-1:0]       refill_filling_q [2];
  logic [REFILLS-1:0]       refill_served_q [2];
  logic [REFILLS-1:0]       refill_reserved_q [2];
  logic [REFILLS*30-1:0]    refill_line_q [2];
  logic [REFILLS*3-1:0]     refill_way_q [2];
  logic                     writeback_busy_q [2];
  logic [29:0]              writeback_line_q [2];
  logic                     writeback_free_q [2];
  logic                     drop_pending_q [2];
  logic [1:0]               flush_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q[0] <= '0;
      lookup_q[1] <= '0;
      retire_mask_q[0] <= '0;
      retire_mask_q[1] <= '0;
      refill_busy_q[0] <= '0;
      refill_busy_q[1] <= '0;
      refill_filling_q[0] <= '0;
      refill_filling_q[1] <= '0;
      refill_served_q[0] <= '0;
      refill_served_q[1] <= '0;
      refill_reserved_q[0] <= '0;
      refill_reserved_q[1] <= '0;
      writeback_busy_q[0] <= 1'b0;
      writeback_busy_q[1] <= 1'b0;
      writeback_free_q[0] <= 1'b0;
      writeback_free_q[1] <= 1'b0;
      drop_pending_q[0] <= 1'b0;
      drop_pending_q[1] <= 1'b0;
      flush_q[0] <= '0;
      flush_q[1] <= '0;
    end else begin
      lookup_q[0] <= lookup;
      lookup_q[1] <= lookup_q[0];
      retire_mask_q[0] <= retire_mask;
      retire_mask_q[1] <= retire_mask_q[0];
      refill_busy_q[0] <= refill_busy;
      refill_busy_q[1] <= refill_busy_q[0];
      refill_filling_q[0] <= refill_filling;
      refill_filling_q[1] <= refill_filling_q[0];
      refill_served_q[0] <= refill_served;
      refill_served_q[1] <= refill_served_q[0];
      refill_reserved_q[0] <= refill_reserved;
      refill_reserved_q[1] <= refill_reserved_q[0];
      writeback_busy_q[0] <= writeback_busy;
      writeback_busy_q[1] <= writeback_busy_q[0];
      writeback_free_q[0] <= writeback_free;
      writeback_free_q[1] <= writeback_free_q[0];
      drop_pending_q[0] <= drop_pending;
      drop_pending_q[1] <= drop_pending_q[0];
      flush_q[0] <= flush;
      flush_q[1] <= flush_q[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_read_data_q[0] <= tag_read_data;
    tag_read_data_q[1] <= tag_read_data_q[0];
    refill_line_q[0] <= refill_line;
    refill_line_q[1] <= refill_line_q[0];
    refill_way_q[0] <= refill_way;
    refill_way_q[1] <= refill_way_q[0];
    writeback_line_q[0] <= writeback_line;
    writeback_line_q[1] <= writeback_line_q[0];
  end

  // ------------------------------------------------------------
  //  Self-test corruption
  // ------------------------------------------------------------

  // The half bit only moves the data row, so the copies agree again after the marked lookup
  lookup_t copy_lookup;

  always_comb begin
    copy_lookup = lookup_q[1];
    copy_lookup.half = lookup_q[1].half ^ lookup_q[1].selftest;
  end

  // ------------------------------------------------------------
  //  Checker copy
  // ------------------------------------------------------------

  check_t copy_check;

  l2c_tag_pipe u_tag_copy (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .lookup                    (copy_lookup),
    .tag_read_data             (tag_read_data_q[1]),
    .retire_mask               (retire_mask_q[1]),
    .refill_busy               (refill_busy_q[1]),
    .refill_filling            (refill_filling_q[1]),
    .refill_served              (refill_served_q[1]),
    .refill_reserved           (refill_reserved_q[1]),
    .refill_line               (refill_line_q[1]),
    .refill_way                (refill_way_q[1]),
    .writeback_busy            (writeback_busy_q[1]),
    .writeback_line            (writeback_line_q[1]),
    .writeback_free            (writeback_free_q[1]),
    .drop_pending              (drop_pending_q[1]),
    .flush                     (flush_q[1]),
    .sweep_active              (sweep_active),
    .sweep_set                 (sweep_set),
    .stage                     (),
    .data_read                 (),
    .data_row                  (),
    .row_write_in_d            (),
    .row_in_d                  (),
    .stall                     (),
    .tag_write                 (),
    .tag_write_set             (),
    .tag_write_data            (),
    .tag_write_way             (),
    .tag_write_line            (),
    .tag_write_entry           (),
    .refill_allocate           (),
    .refill_allocate_entry     (),
    .refill_allocate_line      (),
    .refill_allocate_way       (),
    .refill_allocate_wait      (),
    .writeback_allocate        (),
    .writeback_allocate_line   (),
    .writeback_allocate_way    (),
    .writeback_allocate_poison (),
    .tag_check_request         (),
    .tag_check_lookup          (),
    .tag_check_done            (),
    .tag_check_open            (),
    .tag_log                   (),
    .tag_log_cause             (),
    .tag_log_way               (),
    .tag_log_syndrome          (),
    .tag_log_address           (),
    .tag_count                 (),
    .tag_count_way             (),
    .tag_retire                (),
    .tag_retire_way            (),
    .tag_fault_corrected       (),
    .tag_fault_uncorrectable   (),
    .check                     (copy_check)
  );

  // ------------------------------------------------------------
  //  Comparator
  // ------------------------------------------------------------

  // Both pipelines register their results at the end of stage D, so the compare runs
  // between flip-flops
  check_t [1:0] main_check_q;
  logic         mismatch_q;
  logic         fault_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_check_q <= '0;
      mismatch_q <= 1'b0;
      fault_q <= 1'b0;
    end else begin
      main_check_q[0] <= main_check;
      main_check_q[1] <= main_check_q[0];
      mismatch_q <= main_check_q[1] != copy_check;
      fault_q <= mismatch_q | (fault_q & ~fault_clear);
    end
  end

  assign fault_lockstep = fault_q;

endmodule
