// ==============================================================
//  l2c_slice.sv  L2 cache slice top level
// ==============================================================

module l2c_slice
  import l2c_pkg::*;
(
  // Clocks and resets
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,

  // Core port 0
  input  logic           p0_req_valid,
  output logic           p0_req_ready,
  input  logic [35:0]    p0_req_addr,
  input  logic           p0_req_write,
  input  logic [127:0]   p0_req_wdata,
  input  logic [15:0]    p0_req_wstrb,
  input  logic [7:0]     p0_req_id,
  output logic           p0_rsp_valid,
  input  logic           p0_rsp_ready,
  output logic [127:0]   p0_rsp_rdata,
  output logic [7:0]     p0_rsp_id,
  output logic           p0_rsp_write,
  output logic           p0_rsp_error,

  // Core port 1
  input  logic           p1_req_valid,
  output logic           p1_req_ready,
  input  logic [35:0]    p1_req_addr,
  input  logic           p1_req_write,
  input  logic [127:0]   p1_req_wdata,
  input  logic [15:0]    p1_req_wstrb,
  input  logic [7:0]     p1_req_id,
  output logic           p1_rsp_valid,
  input  logic           p1_rsp_ready,
  output logic [127:0]   p1_rsp_rdata,
  output logic [7:0]     p1_rsp_id,
  output logic           p1_rsp_write,
  output logic           p1_rsp_error,

  // Memory port
  output logic           mem_req_valid,
  input  logic           mem_req_ready,
  output logic [35:0]    mem_req_addr,
  output logic           mem_req_write,
  output logic [127:0]   mem_req_wdata,
  output logic           mem_req_last,
  output logic           mem_req_poison,
  output logic [2:0]     mem_req_id,
  input  logic           mem_rsp_valid,
  output logic           mem_rsp_ready,
  input  logic [127:0]   mem_rsp_rdata,
  input  logic [2:0]     mem_rsp_id,
  input  logic           mem_rsp_last,
  input  logic           mem_rsp_error,

  // Faults
  output logic           fault_lockstep,
  output logic           fault_uncorrectable,
  output logic           fault_corrected,

  // Ring
  input  logic           ring_in_valid,
  output logic           ring_in_ready,
  input  logic           ring_in_start,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  input  logic           ring_out_ready,
  output logic           ring_out_start,
  output logic [7:0]     ring_out_data,

  // Scan
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // ------------------------------------------------------------
  //  Resets and test
  // ------------------------------------------------------------

  logic reset_n;
  logic power_reset_n;
  logic test_enable;

  l2c_reset_sync u_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (reset_n)
  );

  // Memory-port state survives a reset of clk unless the ring is reset too.
  // A reset of both clears it at once, because the memory is reset with the
  // slice then, and no state is left for the two sides to agree on.
  l2c_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_power_reset_sync (
    .clk    (clk),
    .arst_n (rst_n | ring_rst_n),
    .rst_n  (power_reset_n)
  );

  assign test_enable = scan_en | test_mode;
  assign scan_out = 8'd0;

  // ------------------------------------------------------------
  //  Signals
  // ------------------------------------------------------------

  // Ring configuration
  logic         scrub_enable;
  logic [7:0]   correction_threshold;
  logic         inject_arm;
  logic [1:0]   inject_target;
  logic         inject_two_bits;
  logic [7:0]   inject_bit_first;
  logic [7:0]   inject_bit_second;
  logic [30:0]  inject_address;
  logic         inject_done;
  logic         selftest_arm;
  logic [2:0]   fault_clear;
  logic         error_pop;
  logic [31:0]  status;
  logic [31:0]  error_address;
  logic [31:0]  error_info;
  logic [63:0]  correction_counts;

  // Sweep
  logic         sweep_active;
  logic [7:0]   sweep_row;
  logic [255:0] sweep_tag_data;
  logic         init_done;

  // Ports
  logic         port0_request;
  lookup_t      port0_candidate;
  logic         port0_grant;
  logic         port0_flush;
  logic [127:0] port0_wdata;
  logic [15:0]  port0_wstrb;
  logic         port0_event;
  logic         port1_request;
  lookup_t      port1_candidate;
  logic         port1_grant;
  logic         port1_flush;
  logic [127:0] port1_wdata;
  logic [15:0]  port1_wstrb;
  logic         port1_event;
  logic [1:0]   flush;

  // Arbiter
  logic         writeback_request;
  lookup_t      writeback_lookup;
  logic         writeback_grant;
  logic         refill_request;
  lookup_t      refill_lookup;
  logic         refill_grant;
  logic         maintenance_request;
  logic         maintenance_background;
  lookup_t      maintenance_head;
  logic         maintenance_grant;
  logic         drop_pending;
  logic         clean_write_hit;
  logic         selftest_armed;
  logic         port_granted;
  lookup_t      lookup;

  // Tag macros
  logic         tag_ce;
  logic         tag_we;
  logic [6:0]   tag_addr;
  logic [255:0] tag_wdata;
  logic [255:0] tag_rdata;
  logic [255:0] tag_flip;

  // Main tag pipeline
  stage_t       stage;
  logic [7:0]   data_read;
  logic [7:0]   data_row;
  logic         row_write_in_d;
  logic [7:0]   row_in_d;
  logic         stall;
  logic         tag_write;
  logic [6:0]   tag_write_set;
  logic [255:0] tag_write_data;
  logic [2:0]   tag_write_way;
  logic [29:0]  tag_write_line;
  logic         tag_write_entry;
  logic         refill_allocate;
  logic [1:0]   refill_allocate_entry;
  logic [29:0]  refill_allocate_line;
  logic [2:0]   refill_allocate_way;
  logic         refill_allocate_wait;
  logic         writeback_allocate;
  logic [29:0]  writeback_allocate_line;
  logic [2:0]   writeback_allocate_way;
  logic         writeback_allocate_poison;
  logic         tag_check_request;
  lookup_t      tag_check_lookup;
  logic         tag_check_done;
  logic         tag_check_open;
  logic         tag_log;
  logic [2:0]   tag_log_cause;
  logic [2:0]   tag_log_way;
  logic [6:0]   tag_log_syndrome;
  logic [30:0]  tag_log_address;
  logic         tag_count;
  logic [2:0]   tag_count_way;
  logic         tag_retire;
  logic [2:0]   tag_retire_way;
  logic         tag_fault_corrected;
  logic         tag_fault_uncorrectable;
  check_t       main_check;

  // Refill and write-back state
  logic [REFILLS-1:0]    refill_busy;
  logic [REFILLS-1:0]    refill_filling;
  logic [REFILLS-1:0]    refill_served;
  logic [REFILLS-1:0]    refill_reserved;
  logic [REFILLS*30-1:0] refill_line;
  logic [REFILLS*3-1:0]  refill_way;
  logic [REFILLS-1:0]    refill_failed;
  logic [REFILLS-1:0]    refill_read_request;
  logic                  writeback_busy;
  logic [29:0]           writeback_line;
  logic                  writeback_free;
  logic [3:0]            entry_busy;
  logic [3:0]            entry_filling;
  logic [REFILLS-1:0]    port0_waiting;
  logic [REFILLS-1:0]    port1_waiting;
  logic                  port0_contending;
  logic                  port1_contending;

  // Data path
  logic [255:0] west_read_data;
  logic [31:0]  west_read_check;
  logic [255:0] east_read_data;
  logic [31:0]  east_read_check;
  logic [255:0] west_scrub_data;
  logic [31:0]  west_scrub_check;
  logic [255:0] east_scrub_data;
  logic [31:0]  east_scrub_check;
  logic [2:0]   port_index;
  logic [1:0]   fill_entry;
  logic         fill_half;
  logic [255:0] fill_data;
  logic         inject_candidate;
  logic [30:0]  inject_row_address;
  logic [255:0] inject_data_flip;
  logic [31:0]  inject_check_flip;
  logic [7:0]   write_way;
  logic [7:0]   write_row;
  logic [255:0] write_data;
  logic [31:0]  write_check;
  event_t       event_kind;
  logic [3:0]   event_park;
  logic         event_park_line;
  logic [127:0] event_rdata;
  logic         event_error;
  logic         install_done;
  logic [1:0]   install_entry;
  logic         install_half;
  logic         install_replayed;
  logic         capture_valid;
  logic         capture_half;
  logic [255:0] capture_data;
  logic         capture_poison;
  logic         execute_push;
  lookup_t      execute_lookup;
  logic         data_log;
  logic [2:0]   data_log_cause;
  logic [2:0]   data_log_way;
  logic [7:0]   data_log_syndrome;
  logic [30:0]  data_log_address;
  logic         data_count;
  logic [2:0]   data_count_way;
  logic [6:0]   data_count_set;
  logic         data_retire;
  logic [2:0]   data_retire_way;
  logic         data_fault_corrected;
  logic         data_fault_uncorrectable;

  // Scrubber and maintenance
  logic [7:0]   scrub_way;
  logic [7:0]   scrub_row;
  logic         west_scrub_issued;
  logic         east_scrub_issued;
  logic         scrub_request;
  lookup_t      scrub_lookup;
  logic         scrub_taken;
  logic         scrub_background;
  logic         evict_request;
  logic [6:0]   evict_set;
  logic         evict_taken;

  // Memory port
  logic         read_sent;
  logic [1:0]   read_sent_entry;
  logic         beat_valid;
  logic [1:0]   beat_entry;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_error;
  logic         send_request;
  logic [29:0]  send_line;
  logic         send_poison;
  logic [127:0] send_data;
  logic [1:0]   send_beat;
  logic         burst_active;
  logic         burst_done;
  logic         response_done;
  logic         response_error;
  logic         refill_error_log;
  logic [30:0]  refill_error_address;

  // Error unit
  logic [7:0]   retire_mask;

  // ------------------------------------------------------------
  //  Initialisation sweep
  // ------------------------------------------------------------

  l2c_sweep u_sweep (
    .clk      (clk),
    .rst_n    (reset_n),
    .active   (sweep_active),
    .row      (sweep_row),
    .tag_data (sweep_tag_data),
    .done     (init_done)
  );

  // ------------------------------------------------------------
  //  Core ports
  // ------------------------------------------------------------

  assign entry_busy = {writeback_busy, 3'(refill_busy)};
  assign entry_filling = {writeback_busy, 3'(refill_filling)};
  assign flush = {port1_flush, port0_flush};

  l2c_core_port #(
    .SOURCE (SOURCE_PORT0)
  ) u_port0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (test_enable),
    .open         (init_done),
    .req_valid    (p0_req_valid),
    .req_ready    (p0_req_ready),
    .req_addr     (p0_req_addr),
    .req_write    (p0_req_write),
    .req_wdata    (p0_req_wdata),
    .req_wstrb    (p0_req_wstrb),
    .req_id       (p0_req_id),
    .rsp_valid    (p0_rsp_valid),
    .rsp_ready    (p0_rsp_ready),
    .rsp_rdata    (p0_rsp_rdata),
    .rsp_id       (p0_rsp_id),
    .rsp_write    (p0_rsp_write),
    .rsp_error    (p0_rsp_error),
    .request      (port0_request),
    .candidate    (port0_candidate),
    .grant        (port0_grant),
    .read_index   (port_index),
    .read_wdata   (port0_wdata),
    .read_wstrb   (port0_wstrb),
    .event_valid  (port0_event),
    .event_kind   (event_kind),
    .event_park   (event_park),
    .event_park_line (event_park_line),
    .event_rdata  (event_rdata),
    .event_error  (event_error),
    .flush        (port0_flush),
    .entry_busy   (entry_busy),
    .entry_filling (entry_filling),
    .entry_failed (refill_failed),
    .entry_served (refill_served),
    .entry_reserved (refill_reserved),
    .waiting      (port0_waiting),
    .contending   (port0_contending)
  );

  l2c_core_port #(
    .SOURCE (SOURCE_PORT1)
  ) u_port1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (test_enable),
    .open         (init_done),
    .req_valid    (p1_req_valid),
    .req_ready    (p1_req_ready),
    .req_addr     (p1_req_addr),
    .req_write    (p1_req_write),
    .req_wdata    (p1_req_wdata),
    .req_wstrb    (p1_req_wstrb),
    .req_id       (p1_req_id),
    .rsp_valid    (p1_rsp_valid),
    .rsp_ready    (p1_rsp_ready),
    .rsp_rdata    (p1_rsp_rdata),
    .rsp_id       (p1_rsp_id),
    .rsp_write    (p1_rsp_write),
    .rsp_error    (p1_rsp_error),
    .request      (port1_request),
    .candidate    (port1_candidate),
    .grant        (port1_grant),
    .read_index   (port_index),
    .read_wdata   (port1_wdata),
    .read_wstrb   (port1_wstrb),
    .event_valid  (port1_event),
    .event_kind   (event_kind),
    .event_park   (event_park),
    .event_park_line (event_park_line),
    .event_rdata  (event_rdata),
    .event_error  (event_error),
    .flush        (port1_flush),
    .entry_busy   (entry_busy),
    .entry_filling (entry_filling),
    .entry_failed (refill_failed),
    .entry_served (refill_served),
    .entry_reserved (refill_reserved),
    .waiting      (port1_waiting),
    .contending   (port1_contending)
  );

  // ------------------------------------------------------------
  //  Arbiter and tag macros
  // ------------------------------------------------------------

  l2c_selftest u_selftest (
    .clk          (clk),
    .rst_n        (reset_n),
    .arm          (selftest_arm),
    .port_granted (port_granted),
    .armed        (selftest_armed)
  );

  l2c_arbiter u_arbiter (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .test_enable           (test_enable),
    .open                  (init_done),
    .port0_request         (port0_request),
    .port0_candidate       (port0_candidate),
    .port0_grant           (port0_grant),
    .port1_request         (port1_request),
    .port1_candidate       (port1_candidate),
    .port1_grant           (port1_grant),
    .writeback_request     (writeback_request),
    .writeback_candidate   (writeback_lookup),
    .writeback_grant       (writeback_grant),
    .refill_request        (refill_request),
    .refill_candidate      (refill_lookup),
    .refill_grant          (refill_grant),
    .maintenance_request   (maintenance_request),
    .maintenance_background (maintenance_background),
    .maintenance_candidate (maintenance_head),
    .maintenance_grant     (maintenance_grant),
    .stall                 (stall),
    .row_write_in_d        (row_write_in_d),
    .row_in_d              (row_in_d),
    .selftest_armed        (selftest_armed),
    .port_granted          (port_granted),
    .lookup                (lookup),
    .tag_write             (tag_write),
    .tag_write_set         (tag_write_set),
    .tag_write_data        (tag_write_data),
    .tag_write_flip        (tag_flip),
    .sweep_active          (sweep_active),
    .sweep_set             (sweep_row[6:0]),
    .sweep_data            (sweep_tag_data),
    .tag_ce                (tag_ce),
    .tag_we                (tag_we),
    .tag_addr              (tag_addr),
    .tag_wdata             (tag_wdata)
  );

  l2c_ram_tag u_tag_ram0 (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata[63:0]),
    .rdata (tag_rdata[63:0])
  );

  l2c_ram_tag u_tag_ram1 (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata[127:64]),
    .rdata (tag_rdata[127:64])
  );

  l2c_ram_tag u_tag_ram2 (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata[191:128]),
    .rdata (tag_rdata[191:128])
  );

  l2c_ram_tag u_tag_ram3 (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata[255:192]),
    .rdata (tag_rdata[255:192])
  );

  // ------------------------------------------------------------
  //  Main tag pipeline
  // ------------------------------------------------------------

  l2c_tag_pipe u_tag_main (
    .clk                       (clk),
    .rst_n                     (reset_n),
    .lookup                    (lookup),
    .tag_read_data             (tag_rdata),
    .retire_mask               (retire_mask),
    .refill_busy               (refill_busy),
    .refill_filling            (refill_filling),
    .refill_served             (refill_served),
    .refill_reserved           (refill_reserved),
    .refill_line               (refill_line),
    .refill_way                (refill_way),
    .writeback_busy            (writeback_busy),
    .writeback_line            (writeback_line),
    .writeback_free            (writeback_free),
    .drop_pending              (drop_pending),
    .flush                     (flush),
    .sweep_active              (sweep_active),
    .sweep_set                 (sweep_row[6:0]),
    .stage                     (stage),
    .data_read                 (data_read),
    .data_row                  (data_row),
    .row_write_in_d            (row_write_in_d),
    .row_in_d                  (row_in_d),
    .stall                     (stall),
    .tag_write                 (tag_write),
    .tag_write_set             (tag_write_set),
    .tag_write_data            (tag_write_data),
    .tag_write_way             (tag_write_way),
    .tag_write_line            (tag_write_line),
    .tag_write_entry           (tag_write_entry),
    .refill_allocate           (refill_allocate),
    .refill_allocate_entry     (refill_allocate_entry),
    .refill_allocate_line      (refill_allocate_line),
    .refill_allocate_way       (refill_allocate_way),
    .refill_allocate_wait      (refill_allocate_wait),
    .writeback_allocate        (writeback_allocate),
    .writeback_allocate_line   (writeback_allocate_line),
    .writeback_allocate_way    (writeback_allocate_way),
    .writeback_allocate_poison (writeback_allocate_poison),
    .tag_check_request         (tag_check_request),
    .tag_check_lookup          (tag_check_lookup),
    .tag_check_done            (tag_check_done),
    .tag_check_open            (tag_check_open),
    .tag_log                   (tag_log),
    .tag_log_cause             (tag_log_cause),
    .tag_log_way               (tag_log_way),
    .tag_log_syndrome          (tag_log_syndrome),
    .tag_log_address           (tag_log_address),
    .tag_count                 (tag_count),
    .tag_count_way             (tag_count_way),
    .tag_retire                (tag_retire),
    .tag_retire_way            (tag_retire_way),
    .tag_fault_corrected       (tag_fault_corrected),
    .tag_fault_uncorrectable   (tag_fault_uncorrectable),
    .check                     (main_check)
  );

  // ------------------------------------------------------------
  //  Checker copy
  // ------------------------------------------------------------

  l2c_tag_checker u_tag_checker (
    .clk            (clk),
    .rst_n          (reset_n),
    .lookup         (lookup),
    .tag_read_data  (tag_rdata),
    .retire_mask    (retire_mask),
    .refill_busy    (refill_busy),
    .refill_filling (refill_filling),
    .refill_served  (refill_served),
    .refill_reserved (refill_reserved),
    .refill_line    (refill_line),
    .refill_way     (refill_way),
    .writeback_busy (writeback_busy),
    .writeback_line (writeback_line),
    .writeback_free (writeback_free),
    .drop_pending   (drop_pending),
    .flush          (flush),
    .sweep_active   (sweep_active),
    .sweep_set      (sweep_row[6:0]),
    .main_check     (main_check),
    .fault_clear    (fault_clear[0]),
    .fault_lockstep (fault_lockstep)
  );

  // ------------------------------------------------------------
  //  Banks
  // ------------------------------------------------------------

  l2c_bank #(
    .FIRST_WAY (0)
  ) u_bank_west (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (test_enable),
    .read_enable      (data_read[3:0]),
    .read_row         (data_row),
    .write_next       (write_way[3:0]),
    .write_row_next   (write_row),
    .write_data_next  (write_data),
    .write_check_next (write_check),
    .scrub_next       (scrub_way[3:0]),
    .scrub_row_next   (scrub_row),
    .scrub_issued     (west_scrub_issued),
    .sweep_next       (sweep_active),
    .sweep_row_next   (sweep_row),
    .read_data        (west_read_data),
    .read_check       (west_read_check),
    .scrub_data       (west_scrub_data),
    .scrub_check      (west_scrub_check)
  );

  l2c_bank #(
    .FIRST_WAY (4)
  ) u_bank_east (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (test_enable),
    .read_enable      (data_read[7:4]),
    .read_row         (data_row),
    .write_next       (write_way[7:4]),
    .write_row_next   (write_row),
    .write_data_next  (write_data),
    .write_check_next (write_check),
    .scrub_next       (scrub_way[7:4]),
    .scrub_row_next   (scrub_row),
    .scrub_issued     (east_scrub_issued),
    .sweep_next       (sweep_active),
    .sweep_row_next   (sweep_row),
    .read_data        (east_read_data),
    .read_check       (east_read_check),
    .scrub_data       (east_scrub_data),
    .scrub_check      (east_scrub_check)
  );

  // ------------------------------------------------------------
  //  Data path
  // ------------------------------------------------------------

  l2c_datapath u_datapath (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .test_enable              (test_enable),
    .stage                    (stage),
    .flush                    (flush),
    .west_data                (west_read_data),
    .west_check               (west_read_check),
    .east_data                (east_read_data),
    .east_check               (east_read_check),
    .port_index               (port_index),
    .port0_wdata              (port0_wdata),
    .port0_wstrb              (port0_wstrb),
    .port1_wdata              (port1_wdata),
    .port1_wstrb              (port1_wstrb),
    .fill_entry               (fill_entry),
    .fill_half                (fill_half),
    .fill_data                (fill_data),
    .inject_candidate         (inject_candidate),
    .inject_address           (inject_row_address),
    .inject_data_flip         (inject_data_flip),
    .inject_check_flip        (inject_check_flip),
    .write_way                (write_way),
    .write_row                (write_row),
    .write_data               (write_data),
    .write_check              (write_check),
    .port0_event              (port0_event),
    .port1_event              (port1_event),
    .event_kind               (event_kind),
    .event_park               (event_park),
    .event_park_line          (event_park_line),
    .event_rdata              (event_rdata),
    .event_error              (event_error),
    .install_done             (install_done),
    .install_entry            (install_entry),
    .install_half             (install_half),
    .install_replayed         (install_replayed),
    .capture_valid            (capture_valid),
    .capture_half             (capture_half),
    .capture_data             (capture_data),
    .capture_poison           (capture_poison),
    .maintenance_push         (execute_push),
    .maintenance_lookup       (execute_lookup),
    .data_log                 (data_log),
    .data_log_cause           (data_log_cause),
    .data_log_way             (data_log_way),
    .data_log_syndrome        (data_log_syndrome),
    .data_log_address         (data_log_address),
    .data_count               (data_count),
    .data_count_way           (data_count_way),
    .data_count_set           (data_count_set),
    .data_retire              (data_retire),
    .data_retire_way          (data_retire_way),
    .data_fault_corrected     (data_fault_corrected),
    .data_fault_uncorrectable (data_fault_uncorrectable)
  );

  // ------------------------------------------------------------
  //  Scrubber and maintenance queue
  // ------------------------------------------------------------

  l2c_scrubber u_scrubber (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (test_enable),
    .enable         (scrub_enable & init_done),
    .scrub_way      (scrub_way),
    .scrub_row      (scrub_row),
    .issued         (west_scrub_issued | east_scrub_issued),
    .west_data      (west_scrub_data),
    .west_check     (west_scrub_check),
    .east_data      (east_scrub_data),
    .east_check     (east_scrub_check),
    .request        (scrub_request),
    .request_lookup (scrub_lookup),
    .request_background (scrub_background),
    .request_taken  (scrub_taken)
  );

  // Clean lines made dirty in D
  assign clean_write_hit = stage.lookup.valid & (stage.lookup.kind == KIND_WRITE) & (stage.outcome == OUTCOME_HIT) & ~stage.line_dirty;

  l2c_maintenance u_maintenance (
    .clk            (clk),
    .rst_n          (reset_n),
    .execute_push   (execute_push),
    .execute_lookup (execute_lookup),
    .tag_push       (tag_check_request),
    .tag_lookup     (tag_check_lookup),
    .evict_push     (evict_request),
    .evict_set      (evict_set),
    .evict_taken    (evict_taken),
    .scrub_push     (scrub_request),
    .scrub_lookup   (scrub_lookup),
    .scrub_background (scrub_background),
    .scrub_taken    (scrub_taken),
    .clean_write_hit (clean_write_hit),
    .request        (maintenance_request),
    .background     (maintenance_background),
    .head           (maintenance_head),
    .grant          (maintenance_grant),
    .drop_pending   (drop_pending)
  );

  // ------------------------------------------------------------
  //  Refill, write-back and memory port
  // ------------------------------------------------------------

  l2c_refill u_refill (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (test_enable),
    .allocate         (refill_allocate),
    .allocate_entry   (refill_allocate_entry),
    .allocate_line    (refill_allocate_line),
    .allocate_way     (refill_allocate_way),
    .allocate_wait    (refill_allocate_wait),
    .busy             (refill_busy),
    .filling          (refill_filling),
    .line             (refill_line),
    .way              (refill_way),
    .failed           (refill_failed),
    .served           (refill_served),
    .reserved         (refill_reserved),
    .port0_waiting    (port0_waiting),
    .port1_waiting    (port1_waiting),
    .contending       ({port1_contending, port0_contending}),
    .read_request     (refill_read_request),
    .read_sent        (read_sent),
    .read_sent_entry  (read_sent_entry),
    .beat_valid       (beat_valid),
    .beat_entry       (beat_entry),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_error       (beat_error),
    .writeback_sent   (burst_done),
    .install_request  (refill_request),
    .install_lookup   (refill_lookup),
    .install_grant    (refill_grant),
    .install_done     (install_done),
    .install_entry    (install_entry),
    .install_half     (install_half),
    .install_replayed (install_replayed),
    .read_entry       (fill_entry),
    .read_half        (fill_half),
    .read_data        (fill_data),
    .error_log        (refill_error_log),
    .error_address    (refill_error_address)
  );

  l2c_writeback u_writeback (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (test_enable),
    .allocate        (writeback_allocate),
    .allocate_line   (writeback_allocate_line),
    .allocate_way    (writeback_allocate_way),
    .allocate_poison (writeback_allocate_poison),
    .busy            (writeback_busy),
    .line            (writeback_line),
    .free            (writeback_free),
    .read_request    (writeback_request),
    .read_lookup     (writeback_lookup),
    .read_grant      (writeback_grant),
    .capture_valid   (capture_valid),
    .capture_half    (capture_half),
    .capture_data    (capture_data),
    .capture_poison  (capture_poison),
    .send_request    (send_request),
    .send_line       (send_line),
    .send_poison     (send_poison),
    .send_beat       (send_beat),
    .send_data       (send_data),
    .burst_active    (burst_active),
    .burst_done      (burst_done),
    .response_done   (response_done)
  );

  l2c_mem_port u_mem_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .power_rst_n     (power_reset_n),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_write   (mem_req_write),
    .mem_req_wdata   (mem_req_wdata),
    .mem_req_last    (mem_req_last),
    .mem_req_poison  (mem_req_poison),
    .mem_req_id      (mem_req_id),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_rdata   (mem_rsp_rdata),
    .mem_rsp_id      (mem_rsp_id),
    .mem_rsp_last    (mem_rsp_last),
    .mem_rsp_error   (mem_rsp_error),
    .read_request    (refill_read_request),
    .read_line       (refill_line),
    .read_sent       (read_sent),
    .read_sent_entry (read_sent_entry),
    .beat_valid      (beat_valid),
    .beat_entry      (beat_entry),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .send_request    (send_request),
    .send_line       (send_line),
    .send_poison     (send_poison),
    .send_data       (send_data),
    .send_beat       (send_beat),
    .burst_active    (burst_active),
    .burst_done      (burst_done),
    .response_done   (response_done),
    .response_error  (response_error)
  );

  // ------------------------------------------------------------
  //  Error unit and injector
  // ------------------------------------------------------------

  l2c_error_log u_error_log (
    .clk                  (clk),
    .rst_n                (reset_n),
    .data_log             (data_log),
    .data_log_cause       (data_log_cause),
    .data_log_way         (data_log_way),
    .data_log_syndrome    (data_log_syndrome),
    .data_log_address     (data_log_address),
    .data_count           (data_count),
    .data_count_way       (data_count_way),
    .data_count_set       (data_count_set),
    .data_retire          (data_retire),
    .data_retire_way      (data_retire_way),
    .tag_log              (tag_log),
    .tag_log_cause        (tag_log_cause),
    .tag_log_way          (tag_log_way),
    .tag_log_syndrome     (tag_log_syndrome),
    .tag_log_address      (tag_log_address),
    .tag_count            (tag_count),
    .tag_count_way        (tag_count_way),
    .tag_retire           (tag_retire),
    .tag_retire_way       (tag_retire_way),
    .memory_log           (refill_error_log | response_error),
    .memory_log_address   (refill_error_log ? refill_error_address : {send_line, 1'b0}),
    .set_corrected        (tag_fault_corrected | data_fault_corrected),
    .set_uncorrectable    (tag_fault_uncorrectable | data_fault_uncorrectable),
    .fault_clear          (fault_clear),
    .error_pop            (error_pop),
    .correction_threshold (correction_threshold),
    .evict_taken          (evict_taken),
    .writeback_free       (writeback_free),
    .check_done           (tag_check_done),
    .check_open           (tag_check_open),
    .check_set            (tag_check_lookup.set),
    .fault_corrected      (fault_corrected),
    .fault_uncorrectable  (fault_uncorrectable),
    .retire_mask          (retire_mask),
    .evict_request        (evict_request),
    .evict_set            (evict_set),
    .error_address        (error_address),
    .error_info           (error_info),
    .correction_counts    (correction_counts)
  );

  l2c_injector u_injector (
    .clk         (clk),
    .rst_n       (reset_n),
    .arm         (inject_arm),
    .target      (inject_target),
    .two_bits    (inject_two_bits),
    .bit_first   (inject_bit_first),
    .bit_second  (inject_bit_second),
    .address     (inject_address),
    .row_write   (inject_candidate),
    .row_address (inject_row_address),
    .data_flip   (inject_data_flip),
    .check_flip  (inject_check_flip),
    .tag_write   (tag_write_entry),
    .tag_line    (tag_write_line),
    .tag_way     (tag_write_way),
    .tag_flip    (tag_flip),
    .done        (inject_done)
  );

  // ------------------------------------------------------------
  //  Ring
  // ------------------------------------------------------------

  assign status = {13'd0, fault_corrected, fault_uncorrectable, fault_lockstep, retire_mask, 7'd0, init_done};

  l2c_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_ready        (ring_in_ready),
    .ring_in_start        (ring_in_start),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_ready       (ring_out_ready),
    .ring_out_start       (ring_out_start),
    .ring_out_data        (ring_out_data),
    .clk                  (clk),
    .rst_n                (reset_n),
    .scrub_enable         (scrub_enable),
    .correction_threshold (correction_threshold),
    .inject_arm           (inject_arm),
    .inject_target        (inject_target),
    .inject_two_bits      (inject_two_bits),
    .inject_bit_first     (inject_bit_first),
    .inject_bit_second    (inject_bit_second),
    .inject_address       (inject_address),
    .inject_done          (inject_done),
    .selftest_arm         (selftest_arm),
    .fault_clear          (fault_clear),
    .error_pop            (error_pop),
    .status               (status),
    .error_address        (error_address),
    .error_info           (error_info),
    .correction_counts    (correction_counts)
  );

endmodule
