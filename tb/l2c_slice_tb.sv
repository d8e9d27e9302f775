// ==============================================================
//  l2c_slice_tb.sv  Self-checking testbench of the L2C slice
// ==============================================================

module l2c_slice_tb;

  // --------------------------------------------------------------
  //  Specification figures
  // --------------------------------------------------------------

  localparam int HIT_LATENCY    = 6;
  localparam int LATENCY_BOUND  = 7;
  localparam int LOCKSTEP_EDGE  = 8;
  localparam int SWEEP_OPEN     = 264;
  localparam int SWEEP_CLOSED   = 250;
  localparam int RING_OPEN_EDGE = 4;
  localparam int SCRUB_PASS     = 32768;

  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_CONTROL     = 8'h01;
  localparam bit [7:0] REG_STATUS      = 8'h02;
  localparam bit [7:0] REG_INJECT      = 8'h03;
  localparam bit [7:0] REG_INJECT_ADDR = 8'h04;
  localparam bit [7:0] REG_SELFTEST    = 8'h05;
  localparam bit [7:0] REG_FAULT_CLEAR = 8'h06;
  localparam bit [7:0] REG_ERR_ADDR    = 8'h08;
  localparam bit [7:0] REG_ERR_INFO    = 8'h09;
  localparam bit [7:0] REG_ERR_POP     = 8'h0a;
  localparam bit [7:0] REG_CORR_COUNT  = 8'h10;

  localparam bit [31:0] ID_VALUE      = 32'h4c32_0001;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0801;

  localparam int TARGET_DATA  = 0;
  localparam int TARGET_CHECK = 1;
  localparam int TARGET_TAG   = 2;

  localparam int CAUSE_DATA_CORRECTED     = 1;
  localparam int CAUSE_DATA_UNCORRECTABLE = 2;
  localparam int CAUSE_TAG_CORRECTED      = 3;
  localparam int CAUSE_TAG_UNCORRECTABLE  = 4;
  localparam int CAUSE_MEMORY             = 5;

  localparam longint FOREVER = 64'h7fff_ffff_ffff;

  // --------------------------------------------------------------
  //  Clocks, resets and run settings
  // --------------------------------------------------------------

  real    period_ns      = 1.25;
  real    ring_period_ns = 5.0;
  string  test           = "workload";
  int     seed           = 1;
  longint watchdog       = 400000;

  logic clk        = 0;
  logic ring_clk   = 0;
  logic rst_n      = 1;
  logic ring_rst_n = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #(1.7);
    forever #(ring_period_ns / 2) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------
  //  Design
  // --------------------------------------------------------------

  logic         p0_req_valid, p0_req_ready, p0_req_write, p0_rsp_valid, p0_rsp_ready, p0_rsp_write, p0_rsp_error;
  logic [35:0]  p0_req_addr;
  logic [127:0] p0_req_wdata, p0_rsp_rdata;
  logic [15:0]  p0_req_wstrb;
  logic [7:0]   p0_req_id, p0_rsp_id;

  logic         p1_req_valid, p1_req_ready, p1_req_write, p1_rsp_valid, p1_rsp_ready, p1_rsp_write, p1_rsp_error;
  logic [35:0]  p1_req_addr;
  logic [127:0] p1_req_wdata, p1_rsp_rdata;
  logic [15:0]  p1_req_wstrb;
  logic [7:0]   p1_req_id, p1_rsp_id;

  logic         mem_req_valid, mem_req_ready, mem_req_write, mem_req_last, mem_req_poison;
  logic [35:0]  mem_req_addr;
  logic [127:0] mem_req_wdata, mem_rsp_rdata;
  logic [2:0]   mem_req_id, mem_rsp_id;
  logic         mem_rsp_valid, mem_rsp_ready, mem_rsp_last, mem_rsp_error;

  logic         fault_lockstep, fault_uncorrectable, fault_corrected;

  logic         ring_in_valid, ring_in_ready, ring_in_start;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid, ring_out_ready, ring_out_start;
  logic [7:0]   ring_out_data;

  logic         scan_en   = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in   = 8'h5a;
  logic [7:0]   scan_out;

  l2c_slice dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .p0_req_valid        (p0_req_valid),
    .p0_req_ready        (p0_req_ready),
    .p0_req_addr         (p0_req_addr),
    .p0_req_write        (p0_req_write),
    .p0_req_wdata        (p0_req_wdata),
    .p0_req_wstrb        (p0_req_wstrb),
    .p0_req_id           (p0_req_id),
    .p0_rsp_valid        (p0_rsp_valid),
    .p0_rsp_ready        (p0_rsp_ready),
    .p0_rsp_rdata        (p0_rsp_rdata),
    .p0_rsp_id           (p0_rsp_id),
    .p0_rsp_write        (p0_rsp_write),
    .p0_rsp_error        (p0_rsp_error),
    .p1_req_valid        (p1_req_valid),
    .p1_req_ready        (p1_req_ready),
    .p1_req_addr         (p1_req_addr),
    .p1_req_write        (p1_req_write),
    .p1_req_wdata        (p1_req_wdata),
    .p1_req_wstrb        (p1_req_wstrb),
    .p1_req_id           (p1_req_id),
    .p1_rsp_valid        (p1_rsp_valid),
    .p1_rsp_ready        (p1_rsp_ready),
    .p1_rsp_rdata        (p1_rsp_rdata),
    .p1_rsp_id           (p1_rsp_id),
    .p1_rsp_write        (p1_rsp_write),
    .p1_rsp_error        (p1_rsp_error),
    .mem_req_valid       (mem_req_valid),
    .mem_req_ready       (mem_req_ready),
    .mem_req_addr        (mem_req_addr),
    .mem_req_write       (mem_req_write),
    .mem_req_wdata       (mem_req_wdata),
    .mem_req_last        (mem_req_last),
    .mem_req_poison      (mem_req_poison),
    .mem_req_id          (mem_req_id),
    .mem_rsp_valid       (mem_rsp_valid),
    .mem_rsp_ready       (mem_rsp_ready),
    .mem_rsp_rdata       (mem_rsp_rdata),
    .mem_rsp_id          (mem_rsp_id),
    .mem_rsp_last        (mem_rsp_last),
    .mem_rsp_error       (mem_rsp_error),
    .fault_lockstep      (fault_lockstep),
    .fault_uncorrectable (fault_uncorrectable),
    .fault_corrected     (fault_corrected),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_start       (ring_in_start),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
    .ring_out_start      (ring_out_start),
    .ring_out_data       (ring_out_data),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // --------------------------------------------------------------
  //  Bench helpers
  // --------------------------------------------------------------

  l2c_core_driver port0 (
    .clk       (clk),
    .req_valid (p0_req_valid),
    .req_ready (p0_req_ready),
    .req_addr  (p0_req_addr),
    .req_write (p0_req_write),
    .req_wdata (p0_req_wdata),
    .req_wstrb (p0_req_wstrb),
    .req_id    (p0_req_id),
    .rsp_valid (p0_rsp_valid),
    .rsp_ready (p0_rsp_ready),
    .rsp_rdata (p0_rsp_rdata),
    .rsp_id    (p0_rsp_id),
    .rsp_write (p0_rsp_write),
    .rsp_error (p0_rsp_error)
  );

  l2c_core_driver port1 (
    .clk       (clk),
    .req_valid (p1_req_valid),
    .req_ready (p1_req_ready),
    .req_addr  (p1_req_addr),
    .req_write (p1_req_write),
    .req_wdata (p1_req_wdata),
    .req_wstrb (p1_req_wstrb),
    .req_id    (p1_req_id),
    .rsp_valid (p1_rsp_valid),
    .rsp_ready (p1_rsp_ready),
    .rsp_rdata (p1_rsp_rdata),
    .rsp_id    (p1_rsp_id),
    .rsp_write (p1_rsp_write),
    .rsp_error (p1_rsp_error)
  );

  l2c_memory_model memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_write  (mem_req_write),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_last   (mem_req_last),
    .mem_req_poison (mem_req_poison),
    .mem_req_id     (mem_req_id),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_rdata  (mem_rsp_rdata),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_last   (mem_rsp_last),
    .mem_rsp_error  (mem_rsp_error)
  );

  l2c_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data)
  );

  l2c_scoreboard board ();

  // --------------------------------------------------------------
  //  Reporting
  // --------------------------------------------------------------

  longint cycle;
  int     errors;
  int     responses [2];
  bit     allow_lockstep;
  bit     allow_uncorrectable;
  bit     allow_corrected;
  bit     opened;
  bit     powered = 1'b0;
  bit [2:0]     flagged;
  longint released_at;
  longint open_at;
  longint first_accept [2];
  bit     checking_first;
  longint ring_released_at;

  function automatic void report(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + board.errors + memory.errors + ring.errors;
  endfunction

  task automatic finish_run();
    int total = total_errors();
    $display("run %s seed %0d: %0d cycles, %0d reads and %0d writes checked, %0d error responses, %0d races, %0d write-backs, %0d refills",
             test, seed, cycle, board.reads_checked, board.writes_checked, board.errors_seen, board.races_seen,
             memory.writebacks_seen, memory.reads_seen);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors (bench %0d, scoreboard %0d, memory %0d, ring %0d)",
               total, errors, board.errors, memory.errors, ring.errors);
    $finish;
  endtask

  task automatic abort(string text);
    report(text);
    finish_run();
  endtask

  // --------------------------------------------------------------
  //  Port monitors
  // --------------------------------------------------------------

  // Response held while not taken, for the stability rule
  logic [137:0] held_response [2];
  bit           holding [2];
  logic [171:0] held_memory;
  bit           holding_memory;
  bit           memory_may_drop;
  int           release_edges;

  // The assertion of rst_n as the slice's synchroniser passes it. Outputs sampled while bit 1 is
  // 0 come from the clk domain in reset, and 2'b10 marks the edge at which the slice takes the
  // reset. The release reaches the slice one edge after bit 1 rises.
  bit [1:0]     clk_reset_sync = 2'b11;

  always @(posedge clk)
    clk_reset_sync <= {clk_reset_sync[0], rst_n};

  function automatic void watch_port(int port, logic req_valid, logic req_ready, logic [35:0] req_addr, logic req_write,
                                     logic [127:0] req_wdata, logic [15:0] req_wstrb, logic [7:0] req_id,
                                     logic rsp_valid, logic rsp_ready, logic [127:0] rsp_rdata, logic [7:0] rsp_id,
                                     logic rsp_write, logic rsp_error);
    bit [29:0] line = req_addr[35:6];
    if (!powered)
      return;
    if (!clk_reset_sync[1]) begin
      if (req_ready !== 1'b0)
        report($sformatf("p%0d_req_ready is %b after the slice took rst_n", port, req_ready));
      if (rsp_valid !== 1'b0)
        report($sformatf("p%0d_rsp_valid is %b after the slice took rst_n", port, rsp_valid));
      holding[port] = 0;
      return;
    end
    if (opened && $isunknown({req_ready, rsp_valid}))
      report($sformatf("port %0d ready or valid is unknown", port));

    if (req_valid && req_ready === 1'b1) begin
      if (checking_first && first_accept[port] < 0)
        first_accept[port] = cycle;
      if (!board.has_base(line))
        board.set_base(line, memory.latest_line(line), memory.latest_poisoned(line));
      board.accept(port, req_id, req_addr, req_write, req_wdata, req_wstrb, cycle);
    end

    if (holding[port] && (rsp_valid !== 1'b1 || held_response[port] !== {rsp_rdata, rsp_id, rsp_write, rsp_error}))
      report($sformatf("port %0d response changed or fell before its transfer", port));
    holding[port] = 0;
    if (rsp_valid === 1'b1) begin
      if ($isunknown({rsp_rdata, rsp_id, rsp_write, rsp_error}))
        report($sformatf("port %0d response fields are unknown", port));
      if (rsp_ready) begin
        responses[port]++;
        board.respond(port, rsp_id, rsp_rdata, rsp_write, rsp_error, cycle);
      end else begin
        holding[port]       = 1;
        held_response[port] = {rsp_rdata, rsp_id, rsp_write, rsp_error};
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    watch_port(0, p0_req_valid, p0_req_ready, p0_req_addr, p0_req_write, p0_req_wdata, p0_req_wstrb, p0_req_id,
               p0_rsp_valid, p0_rsp_ready, p0_rsp_rdata, p0_rsp_id, p0_rsp_write, p0_rsp_error);
    watch_port(1, p1_req_valid, p1_req_ready, p1_req_addr, p1_req_write, p1_req_wdata, p1_req_wstrb, p1_req_id,
               p1_rsp_valid, p1_rsp_ready, p1_rsp_rdata, p1_rsp_id, p1_rsp_write, p1_rsp_error);

    // memory port
    if (!powered) begin
    end else if (!rst_n) begin
      release_edges = 0;
      if (!clk_reset_sync[1] && mem_rsp_ready !== 1'b0)
        report($sformatf("mem_rsp_ready is %b after the slice took rst_n", mem_rsp_ready));
      if (clk_reset_sync[1] && opened && mem_rsp_ready !== 1'b1)
        report($sformatf("mem_rsp_ready is %b before the slice took rst_n", mem_rsp_ready));
    end else begin
      release_edges++;
      if (release_edges > 3 && mem_rsp_ready !== 1'b1)
        report($sformatf("mem_rsp_ready is %b with rst_n released", mem_rsp_ready));
    end

    // A request not taken by the edge at which the slice takes rst_n is dropped with the reset
    if (powered && holding_memory && !(memory_may_drop && mem_req_valid === 1'b0)
        && (mem_req_valid !== 1'b1 || held_memory !== {mem_req_addr, mem_req_write, mem_req_wdata, mem_req_last,
                                                       mem_req_poison, mem_req_id}))
      report("memory request changed or fell before its transfer");
    holding_memory  = powered && mem_req_valid === 1'b1 && mem_req_ready !== 1'b1;
    held_memory     = {mem_req_addr, mem_req_write, mem_req_wdata, mem_req_last, mem_req_poison, mem_req_id};
    memory_may_drop = clk_reset_sync == 2'b10;

    // faults
    if (powered && (opened || release_edges > 2)) begin
      if ($isunknown({fault_lockstep, fault_uncorrectable, fault_corrected}))
        report("a fault output is unknown");
      if (fault_lockstep === 1'b1 && !allow_lockstep && !flagged[0])
        report("fault_lockstep without a self-test");
      if (fault_uncorrectable === 1'b1 && !allow_uncorrectable && !flagged[1])
        report("fault_uncorrectable without an uncorrectable event");
      if (fault_corrected === 1'b1 && !allow_corrected && !flagged[2])
        report("fault_corrected without a correction");
    end
    flagged = {fault_corrected === 1'b1, fault_uncorrectable === 1'b1, fault_lockstep === 1'b1};
  end

  // Outputs fall after the second edge of their clock at which the reset is 0
  always @(negedge rst_n) begin
    repeat (2) @(posedge clk);
    #0.05;
    if (!rst_n && {p0_req_ready, p1_req_ready, p0_rsp_valid, p1_rsp_valid, mem_rsp_ready} !== 5'b0)
      report("core port ready or valid, or mem_rsp_ready, not 0 after the second clk edge with rst_n at 0");
  end

  always @(negedge ring_rst_n) begin
    repeat (2) @(posedge ring_clk);
    #0.05;
    if (!ring_rst_n && {ring_in_ready, ring_out_valid} !== 2'b0)
      report("ring_in_ready or ring_out_valid not 0 after the second ring_clk edge with ring_rst_n at 0");
  end

  // Handshake outputs move only in step with their own clock edge, so that the partner's
  // register and the slice's own registers see the same value at every edge
  bit      checking_phase = 1'b0;
  realtime clk_edge_at;
  realtime ring_edge_at;
  wire [5:0] clk_handshakes  = {p0_req_ready, p1_req_ready, p0_rsp_valid, p1_rsp_valid, mem_req_valid, mem_rsp_ready};
  wire [1:0] ring_handshakes = {ring_in_ready, ring_out_valid};
  logic [5:0] clk_handshakes_before;
  logic [1:0] ring_handshakes_before;

  always @(posedge clk)
    clk_edge_at = $realtime;

  always @(posedge ring_clk)
    ring_edge_at = $realtime;

  function automatic string moved(logic [5:0] earlier, logic [5:0] later, string names[6]);
    string text = "";
    for (int k = 0; k < 6; k++)
      if (earlier[5 - k] !== later[5 - k])
        text = {text, text == "" ? "" : ", ", $sformatf("%s %b to %b", names[k], earlier[5 - k], later[5 - k])};
    return text;
  endfunction

  always @(clk_handshakes) begin
    if (checking_phase && $realtime != clk_edge_at)
      report($sformatf("%s at %0.3f ns, between clk edges (last edge %0.3f ns, rst_n %b)",
                       moved(clk_handshakes_before, clk_handshakes,
                             '{"p0_req_ready", "p1_req_ready", "p0_rsp_valid", "p1_rsp_valid", "mem_req_valid", "mem_rsp_ready"}),
                       $realtime, clk_edge_at, rst_n));
    clk_handshakes_before = clk_handshakes;
  end

  always @(ring_handshakes) begin
    if (checking_phase && $realtime != ring_edge_at)
      report($sformatf("%s at %0.3f ns, between ring_clk edges (last edge %0.3f ns, ring_rst_n %b)",
                       moved({4'b0, ring_handshakes_before}, {4'b0, ring_handshakes},
                             '{"", "", "", "", "ring_in_ready", "ring_out_valid"}),
                       $realtime, ring_edge_at, ring_rst_n));
    ring_handshakes_before = ring_handshakes;
  end

  initial begin
    #1;
    while (cycle < watchdog)
      @(posedge clk);
    abort($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog));
  end

  // --------------------------------------------------------------
  //  Resets
  // --------------------------------------------------------------

  // The ports must open within the sweep bound and not before the sweep
  task automatic wait_open();
    int edges = 0;
    opened = 0;
    while (!(p0_req_ready === 1'b1 && p1_req_ready === 1'b1)) begin
      @(posedge clk);
      #0.1;
      edges++;
      if ((p0_req_ready === 1'b1 || p1_req_ready === 1'b1) && edges <= SWEEP_CLOSED)
        report($sformatf("req_ready rose %0d cycles after the release, inside the sweep", edges));
      if (edges > SWEEP_OPEN)
        abort($sformatf("req_ready not 1 within %0d cycles of the rst_n release", SWEEP_OPEN));
    end
    opened  = 1;
    open_at = cycle;
  endtask

  // rst_n falls mid-cycle, so the slice takes it at exactly the second edge after. Transfers up to
  // that edge are made, and the requests accepted by then are dropped with the others.
  task automatic assert_clk_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    repeat (2) @(posedge clk);
    #0.1;
    opened = 0;
    memory.clk_reset();
    board.clk_reset();
    port0.flush();
    port1.flush();
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    memory.clk_release();
    released_at = cycle;
  endtask

  task automatic clk_reset(int length = 12);
    assert_clk_reset();
    repeat (length) @(posedge clk);
    #0.1;
    if ({fault_lockstep, fault_uncorrectable, fault_corrected} !== 3'b0)
      report("fault outputs not 0 while rst_n is asserted");
    release_clk_reset();
    wait_open();
  endtask

  // Both resets fall before the first clock edge. The ports are judged once the slice has taken
  // rst_n, because no reset has cleared their state before.
  task automatic power_up();
    void'($urandom(seed));
    #0.3;
    rst_n      = 0;
    ring_rst_n = 0;
    memory.full_reset();
    board.clk_reset();
    repeat (2) @(posedge clk);
    #0.1;
    powered = 1;
    repeat (6) @(posedge clk);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    release_clk_reset();
    wait_open();
  endtask

  // Both domains again, with the memory and the drivers cleared as at power-up
  task automatic restart();
    @(posedge clk);
    #(period_ns * 0.3);
    checking_phase = 0;
    rst_n          = 0;
    ring_rst_n     = 0;
    opened         = 0;
    memory.full_reset();
    board.clk_reset();
    port0.discard();
    port1.discard();
    set_memory(10, 30, 100, 100, 0);
    memory.hold_reads        = 0;
    memory.hold_writes       = 0;
    memory.hold_one_write    = 0;
    memory.close_after_burst = 0;
    memory.sample_ahead      = 0;
    set_rates(100, 100);
    allow_lockstep      = 0;
    allow_uncorrectable = 0;
    allow_corrected     = 0;
    repeat (8) @(posedge clk);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    release_clk_reset();
    wait_open();
  endtask

  // ring_in_ready rises at the third ring_clk edge after the release
  task automatic release_ring_reset();
    @(posedge ring_clk);
    #(ring_period_ns * 0.4);
    ring_rst_n       = 1;
    ring_released_at = ring.cycle;
    repeat (2) begin
      @(posedge ring_clk);
      #0.1;
      if (ring_in_ready !== 1'b0)
        report("ring_in_ready rose before the third ring_clk edge after the release");
    end
    @(posedge ring_clk);
    #0.1;
    if (ring_in_ready !== 1'b1)
      report("ring_in_ready not 1 at the third ring_clk edge after the release");
  endtask

  task automatic ring_reset(int length = 4);
    @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 0;
    repeat (length) @(posedge ring_clk);
    release_ring_reset();
  endtask

  // --------------------------------------------------------------
  //  Requests
  // --------------------------------------------------------------

  function automatic bit [35:0] at(int tag, int set, int beat = 0);
    return {23'(tag), 7'(set), 2'(beat), 4'h0};
  endfunction

  function automatic bit [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit [15:0] random_strobe();
    int pick = $urandom_range(99);
    if (pick < 30)
      return 16'hffff;
    if (pick < 40)
      return 16'(1) << $urandom_range(15);
    if (pick < 42)
      return 16'h0000;
    return 16'($urandom());
  endfunction

  function automatic int push(int port, bit [35:0] addr, bit write = 0, bit [127:0] data = 0, bit [15:0] strobe = 16'hffff);
    if (port == 0)
      return port0.push(addr, write, data, strobe);
    return port1.push(addr, write, data, strobe);
  endfunction

  function automatic int queued(int port);
    return port == 0 ? port0.queued() : port1.queued();
  endfunction

  function automatic int pending(int port);
    return port == 0 ? port0.pending() : port1.pending();
  endfunction

  // Writes of both ports never race on the same bytes, so every byte has one expected value
  function automatic bit may_issue(int port, bit [35:0] addr, bit write, bit [15:0] strobe, bit races);
    if (port == 0)
      return !port1.overlaps(addr, write, strobe, races);
    return !port0.overlaps(addr, write, strobe, races);
  endfunction

  task automatic result(int port, int ticket, output bit [127:0] data, output bit error);
    if (port == 0)
      port0.finish(ticket, data, error);
    else
      port1.finish(ticket, data, error);
  endtask

  task automatic read(int port, bit [35:0] addr, output bit [127:0] data, output bit error);
    result(port, push(port, addr), data, error);
  endtask

  task automatic write(int port, bit [35:0] addr, bit [127:0] data, bit [15:0] strobe, output bit error);
    bit [127:0] unused;
    result(port, push(port, addr, 1, data, strobe), unused, error);
  endtask

  task automatic expect_error(int port, bit [35:0] addr, bit write_request, string what);
    bit [127:0] data;
    bit         error;
    result(port, push(port, addr, write_request, random_data(), 16'hffff), data, error);
    if (error !== 1'b1)
      report($sformatf("%s: %s of %h on port %0d got no rsp_error", what, write_request ? "write" : "read", addr, port));
  endtask

  task automatic expect_normal(int port, bit [35:0] addr, string what);
    bit [127:0] data;
    bit         error;
    read(port, addr, data, error);
    if (error !== 1'b0)
      report($sformatf("%s: read of %h on port %0d got rsp_error", what, addr, port));
  endtask

  task automatic drain(int bound = 30000);
    int waited = 0;
    while (port0.pending() != 0 || port1.pending() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > bound)
        abort($sformatf("requests still waiting after %0d cycles: port 0 %0d, port 1 %0d",
                        bound, port0.pending(), port1.pending()));
    end
  endtask

  task automatic settle(int quiet = 40);
    drain();
    repeat (quiet) @(posedge clk);
  endtask

  // Loads every beat of the lines, both ports taking turns
  task automatic load(bit [35:0] lines[$]);
    foreach (lines[i]) begin
      while (queued(i % 2) >= 4)
        @(posedge clk);
      void'(push(i % 2, lines[i]));
    end
    drain();
  endtask

  task automatic read_back(bit [35:0] lines[$]);
    foreach (lines[i])
      for (int beat = 0; beat < 4; beat++) begin
        while (queued((i + beat) % 2) >= 4)
          @(posedge clk);
        void'(push((i + beat) % 2, lines[i] | (36'(beat) << 4)));
      end
    drain();
  endtask

  // Random reads and writes over a pool of lines
  task automatic traffic(bit [35:0] pool[$], int duration, int rate, int write_share, bit races, int depth = 3);
    repeat (duration) begin
      @(posedge clk);
      for (int port = 0; port < 2; port++) begin
        bit [35:0] addr;
        bit        write;
        bit [15:0] strobe;
        if (queued(port) >= depth || $urandom_range(99) >= rate)
          continue;
        addr   = pool[$urandom_range(pool.size() - 1)] | (36'($urandom_range(3)) << 4);
        write  = $urandom_range(99) < write_share;
        strobe = random_strobe();
        if (may_issue(port, addr, write, strobe, races))
          void'(push(port, addr, write, random_data(), strobe));
      end
    end
  endtask

  task automatic set_rates(int valid_rate, int ready_rate);
    port0.valid_rate = valid_rate;
    port1.valid_rate = valid_rate;
    port0.ready_rate = ready_rate;
    port1.ready_rate = ready_rate;
  endtask

  task automatic set_memory(int latency_min, int latency_max, int request_rate, int response_rate, bit shuffle);
    memory.latency_min    = latency_min;
    memory.latency_max    = latency_max;
    memory.req_ready_rate = request_rate;
    memory.rsp_valid_rate = response_rate;
    memory.reorder        = shuffle;
    memory.interleave     = shuffle;
  endtask

  // --------------------------------------------------------------
  //  Registers
  // --------------------------------------------------------------

  task automatic register_read(bit [7:0] address, output bit [31:0] data);
    bit refused;
    ring.read_register(address, data, refused);
    if (refused)
      report($sformatf("read of register %02h refused", address));
  endtask

  task automatic register_write(bit [7:0] address, bit [31:0] data);
    bit refused;
    ring.write_register(address, data, refused);
    if (refused)
      report($sformatf("write of register %02h refused", address));
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    register_read(address, data);
    if (((data ^ expected) & mask) != 0)
      report($sformatf("%s: register %02h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic clear_faults(bit [2:0] which);
    register_write(REG_FAULT_CLEAR, 32'(which));
  endtask

  task automatic empty_log();
    bit [31:0] data;
    for (int k = 0; k < 16; k++) begin
      register_read(REG_ERR_ADDR, data);
      if (!data[31])
        return;
      register_write(REG_ERR_POP, 32'h1);
    end
    report("error log does not empty");
  endtask

  task automatic retire_mask(output bit [7:0] mask);
    bit [31:0] data;
    register_read(REG_STATUS, data);
    mask = data[15:8];
  endtask

  // One logged error, then the log is emptied
  // check_address: 0 none, 1 line and half, 2 set bits only
  task automatic expect_log(bit [35:0] addr, int cause, int check_address, output int way, input string what,
                            input int syndrome = -1);
    bit [31:0] where;
    bit [31:0] info;
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    way = info[2:0];
    if (!where[31])
      report($sformatf("%s: error log empty, expected cause %0d", what, cause));
    else begin
      if (info[13:11] != cause)
        report($sformatf("%s: logged cause %0d, expected %0d (info %h)", what, info[13:11], cause, info));
      if (check_address == 1 && where[30:0] != addr[35:5])
        report($sformatf("%s: logged address %h, expected %h", what, where[30:0], addr[35:5]));
      if (check_address == 2 && where[7:1] != addr[12:6])
        report($sformatf("%s: logged set %0d, expected %0d", what, where[7:1], addr[12:6]));
      if (cause == CAUSE_MEMORY && info[10:0] != 0)
        report($sformatf("%s: memory error logged with way or syndrome (info %h)", what, info));
      if (cause != CAUSE_MEMORY && info[10:3] == 0)
        report($sformatf("%s: logged syndrome is 0", what));
      if (syndrome >= 0 && info[10:3] != syndrome)
        report($sformatf("%s: logged syndrome %h, expected %h", what, info[10:3], syndrome));
    end
    empty_log();
  endtask

  task automatic arm_injection(bit [35:0] addr, int target, bit two_bits, int first, int second);
    register_write(REG_INJECT_ADDR, {1'b0, addr[35:5]});
    register_write(REG_INJECT, {12'h0, 8'(second), 8'(first), two_bits, 2'(target), 1'b1});
  endtask

  task automatic expect_injected(string what);
    bit [31:0] data;
    for (int k = 0; k < 20; k++) begin
      register_read(REG_INJECT, data);
      if (!data[0])
        return;
      repeat (20) @(posedge clk);
    end
    report($sformatf("%s: injection still armed", what));
    register_write(REG_INJECT, 32'h0);
  endtask

  task automatic expect_fault(int which, bit value, string what);
    logic [2:0] faults;
    faults = {fault_corrected, fault_uncorrectable, fault_lockstep};
    if (faults[which] !== value)
      report($sformatf("%s: %s is %b, expected %b", what,
                       which == 0 ? "fault_lockstep" : which == 1 ? "fault_uncorrectable" : "fault_corrected",
                       faults[which], value));
  endtask

  // A fault found by a lookup is up one cycle after a response taken at once
  task automatic read_expecting_fault(int port, bit [35:0] addr, int which, bit want_error, string what);
    bit [127:0] data;
    bit         error;
    read(port, addr, data, error);
    @(posedge clk);
    #0.1;
    expect_fault(which, 1, what);
    if (error !== want_error)
      report($sformatf("%s: read of %h got rsp_error %b", what, addr, error));
  endtask

  function automatic int ones(bit [7:0] mask);
    return $countones(mask);
  endfunction

  `include "l2c_slice_tb_runs.svh"

  // --------------------------------------------------------------
  //  Run
  // --------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog));
    first_accept[0] = -1;
    first_accept[1] = -1;
    $display("run %s seed %0d, clk period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":   run_workload();
      "collisions": run_collisions();
      "write_edges": run_write_edges();
      "misses":     run_misses();
      "errors":     run_errors();
      "resets":     run_resets();
      "ring":       run_ring();
      "lockstep":   run_lockstep();
      "random":     run_random();
      "retirement": run_retirement();
      "retired_lines": run_retired_lines();
      "hazards":    run_hazards();
      default:      report($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
