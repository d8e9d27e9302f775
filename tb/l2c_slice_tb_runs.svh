// ==============================================================
//  l2c_slice_tb_runs.svh  Test sequences of the slice testbench
// ==============================================================

  // --------------------------------------------------------------
  //  Shared steps
  // --------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic next_edge();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_until_reads(int count, int bound, string what);
    int waited = 0;
    while (memory.reads_seen < count) begin
      @(posedge clk);
      if (++waited > bound)
        abort($sformatf("%s: refill read not sent within %0d cycles", what, bound));
    end
  endtask

  task automatic wait_written_back(bit [35:0] addr, int earlier, int bound, string what);
    int waited = 0;
    while (memory.written_back(addr[35:6]) <= earlier) begin
      @(posedge clk);
      if (++waited > bound) begin
        report($sformatf("%s: line %h not written back within %0d cycles", what, addr, bound));
        return;
      end
    end
  endtask

  // Lookup slots that the scrubber's tag checks can take in a window, one in every 256 cycles
  function automatic int check_slots(int window);
    return (window + 255) / 256;
  endfunction

  // Reads every beat of the port's outstanding line count at a steady rate and counts the other port's responses
  task automatic stream_hits(int port, bit [35:0] lines[$], int duration, int skip, output int counted, output int window);
    int     earlier;
    window = duration - 1 - skip;
    for (int k = 0; k < duration; k++) begin
      @(posedge clk);
      #0.1;
      while (queued(port) < 4)
        void'(push(port, lines[$urandom_range(lines.size() - 1)] | (36'($urandom_range(3)) << 4)));
      if (k == skip)
        earlier = responses[port];
    end
    counted = responses[port] - earlier;
  endtask

  // First acceptance after a clk reset must come in the first open cycle
  task automatic check_first_access(string what);
    bit waiting [2];
    waiting[0] = port0.presenting;
    waiting[1] = port1.presenting;
    repeat (3) @(posedge clk);
    for (int port = 0; port < 2; port++)
      if (waiting[port] && first_accept[port] != open_at + 1)
        report($sformatf("%s: port %0d waited at the open edge %0d but was accepted at %0d", what, port, open_at, first_accept[port]));
    checking_first = 0;
  endtask

  task automatic reset_with_requests(int length, string what);
    assert_clk_reset();
    repeat (length) @(posedge clk);
    release_clk_reset();
    first_accept[0] = -1;
    first_accept[1] = -1;
    checking_first  = 1;
    wait_open();
    check_first_access(what);
  endtask

  function automatic int scrub_ahead(int margin);
    return int'(((cycle - open_at) / 256 + margin) % 128);
  endfunction

  task automatic wait_fault(int which, int bound, string what);
    int waited = 0;
    logic [2:0] faults;
    forever begin
      faults = {fault_corrected, fault_uncorrectable, fault_lockstep};
      if (faults[which] === 1'b1)
        return;
      @(posedge clk);
      if (++waited > bound) begin
        report($sformatf("%s: fault output %0d not set within %0d cycles", what, which, bound));
        return;
      end
    end
  endtask

  task automatic wait_retired(bit [7:0] earlier, int bound, output bit [7:0] after, input string what);
    int waited = 0;
    forever begin
      retire_mask(after);
      if (after != earlier)
        return;
      repeat (400) @(posedge clk);
      waited += 400;
      if (waited > bound) begin
        report($sformatf("%s: retire mask still %h after %0d cycles", what, earlier, bound));
        return;
      end
    end
  endtask

  // Makes the line dirty and evicts it, leaving its write-back answered only when the test allows
  task automatic hold_writeback(bit [35:0] line, int port, int tag_base);
    bit error;
    int earlier;
    write(port, line, random_data(), 16'hffff, error);
    write(port, line | 36'h10, random_data(), 16'hf00f, error);
    drain();
    memory.held_line      = line[35:6];
    memory.hold_one_write = 1;
    earlier = memory.written_back(line[35:6]);
    for (int k = 0; k < 12; k++)
      void'(push(port, at(tag_base + k, line[12:6])));
    wait_written_back(line, earlier, 3000, "dirty line evicted with its write response held");
  endtask

  // One line at a time, so that each miss takes the pseudo-LRU victim that the one before left
  task automatic load_in_order(bit [35:0] lines[$]);
    foreach (lines[i]) begin
      void'(push(i % 2, lines[i]));
      drain();
    end
  endtask

  task automatic wait_done(int port, int ticket, int bound, string what);
    int waited = 0;
    while (!(port == 0 ? port0.done(ticket) : port1.done(ticket))) begin
      @(posedge clk);
      if (++waited > bound) begin
        report($sformatf("%s: no response within %0d cycles", what, bound));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------
  //  workload: hit latency, hit throughput, steady traffic
  // --------------------------------------------------------------

  task automatic run_workload();
    bit [35:0] hot[$];
    int        worst = 0;
    int        counted;
    int        window;
    real       bits;

    power_up();
    set_memory(12, 30, 100, 100, 1);
    set_rates(100, 100);
    for (int set = 0; set < 128; set++)
      hot.push_back(at(24'h1a0 + set % 5, set));
    read_back(hot);
    settle();

    // single hits on an idle pipeline
    for (int k = 0; k < 12; k++) begin
      int         port = k % 2;
      int         ticket;
      int         latency;
      bit [127:0] data;
      bit         error;
      wait_cycles(12);
      if (k < 8)
        ticket = push(port, hot[$urandom_range(127)] | (36'($urandom_range(3)) << 4));
      else
        ticket = push(port, hot[$urandom_range(127)] | (36'($urandom_range(3)) << 4), 1, random_data(), random_strobe());
      result(port, ticket, data, error);
      latency = port == 0 ? port0.latency(ticket) : port1.latency(ticket);
      if (latency != HIT_LATENCY)
        report($sformatf("%s hit on port %0d took %0d cycles, specified %0d", k < 8 ? "read" : "write", port, latency, HIT_LATENCY));
      if (k < 8 && latency > worst)
        worst = latency;
    end
    if (worst > LATENCY_BOUND)
      report($sformatf("hit latency %0d above the bound of %0d", worst, LATENCY_BOUND));
    $display("FIGURE hit_latency_cycles %0d", worst);

    // both ports streaming read hits, scrubber enabled, then disabled
    for (int scrub = 1; scrub >= 0; scrub--) begin
      int earlier;
      int skip = 300;
      int duration = 3300;
      int bound;
      if (scrub == 0)
        register_write(REG_CONTROL, CONTROL_RESET & ~32'h1);
      for (int k = 0; k < duration; k++) begin
        @(posedge clk);
        #0.1;
        for (int port = 0; port < 2; port++)
          while (queued(port) < 4)
            void'(push(port, hot[$urandom_range(127)] | (36'($urandom_range(3)) << 4)));
        if (k == skip)
          earlier = responses[0] + responses[1];
      end
      counted = responses[0] + responses[1] - earlier;
      window  = duration - 1 - skip;
      bound   = window - scrub * check_slots(window);
      if (scrub == 1) begin
        bits = 128.0 * counted / window;
        $display("read hits: %0d responses in %0d cycles", counted, window);
        $display("FIGURE read_hit_bits_per_cycle %0.2f", bits);
      end else begin
        $display("read hits, scrubber disabled: %0d responses in %0d cycles", counted, window);
      end
      if (counted < bound)
        report($sformatf("read hits gave %0d responses in %0d cycles with the scrubber %s, specified at least %0d",
                         counted, window, scrub ? "enabled" : "disabled", bound));
      drain();
    end
    register_write(REG_CONTROL, CONTROL_RESET);

    // both ports streaming write hits, never to the row just written
    // A write needs two slots, so a scrubber check that falls between them costs a whole write.
    for (int scrub = 1; scrub >= 0; scrub--) begin
      int earlier;
      int bound;
      int next [2] = '{0, 0};
      if (scrub == 0)
        register_write(REG_CONTROL, CONTROL_RESET & ~32'h1);
      for (int k = 0; k < 600; k++) begin
        @(posedge clk);
        #0.1;
        for (int port = 0; port < 2; port++)
          while (queued(port) < 4) begin
            void'(push(port, hot[port + 2 * next[port]] | (36'($urandom_range(3)) << 4), 1, random_data(), random_strobe()));
            next[port] = (next[port] + 1) % 64;
          end
        if (k == 100)
          earlier = responses[0] + responses[1];
      end
      counted = responses[0] + responses[1] - earlier;
      bound   = (499 - 1) / 2 - scrub * check_slots(499);
      $display("write hits, scrubber %s: %0d responses in 499 cycles", scrub ? "enabled" : "disabled", counted);
      if (counted < bound)
        report($sformatf("write hits gave %0d responses in 499 cycles with the scrubber %s, specified at least %0d",
                         counted, scrub ? "enabled" : "disabled", bound));
      drain();
    end
    register_write(REG_CONTROL, CONTROL_RESET);

    // steady mixed traffic with back-pressure
    set_rates(85, 85);
    traffic(hot, 2500, 90, 30, 1, 4);
    set_rates(100, 100);
    settle();
    read_back(hot);
  endtask

  // --------------------------------------------------------------
  //  collisions: one row from both ports, tag writes, adjacent misses, replays
  // --------------------------------------------------------------

  task automatic run_collisions();
    bit [35:0] touched[$];

    power_up();
    set_memory(10, 40, 100, 100, 1);
    set_rates(100, 100);

    // back-to-back writes and read-after-write to one row, both ports, scrubber running
    for (int round = 0; round < 24; round++) begin
      bit [35:0] line = at(24'h2000 + round, (round * 5) % 128);
      bit [35:0] first = line | (36'(2 * (round % 2)) << 4);
      bit [35:0] second = first | 36'h10;
      touched.push_back(line);
      void'(push(0, line));
      if (round % 3 == 0)
        void'(push(1, line | 36'h20));
      drain();
      wait_cycles(round % 4);
      void'(push(0, first, 1, random_data(), 16'h000f));
      void'(push(0, first, 1, random_data(), 16'h00f0));
      void'(push(0, first));
      void'(push(0, second, 1, random_data(), 16'h0f00));
      void'(push(0, second));
      void'(push(1, second, 1, random_data(), 16'h00ff));
      void'(push(1, first));
      void'(push(1, first, 1, random_data(), 16'hf000));
      void'(push(1, second));
      void'(push(1, first, 1, random_data(), 16'h0300));
      drain();
      read_back('{line});
    end

    // both ports hammering four rows
    begin
      bit [35:0] rows[$];
      rows.push_back(at(24'h2100, 7));
      rows.push_back(at(24'h2101, 7));
      touched = {touched, rows};
      traffic(rows, 1500, 100, 50, 1, 4);
      drain();
      read_back(rows);
    end

    // write hit to a clean line, reads of other sets at once, then eviction
    for (int round = 0; round < 12; round++) begin
      int        set = 10 + round;
      bit [35:0] line = at(24'h3000 + round, set);
      bit [35:0] others[$];
      int        earlier;
      for (int k = 0; k < 6; k++)
        others.push_back(at(24'h3100 + k, (set + 1 + k * 7) % 128));
      touched.push_back(line);
      touched = {touched, others};
      load({line, others});
      wait_cycles(4);
      void'(push(round % 2, line | (36'(round % 4) << 4), 1, random_data(), random_strobe() | 16'h1));
      for (int k = 0; k < 6; k++)
        void'(push((round + k) % 2, others[k] | (36'(k % 4) << 4)));
      drain();
      earlier = memory.written_back(line[35:6]);
      for (int k = 0; k < 14; k++)
        void'(push(k % 2, at(24'h3200 + k, set)));
      drain();
      wait_written_back(line, earlier, 400, "dirty line evicted after a write hit");
      read_back('{line});
    end

    // same-line and same-set misses from both ports in adjacent cycles
    for (int round = 0; round < 32; round++) begin
      int        set = 40 + round % 20;
      bit [35:0] line = at(24'h4000 + round, set);
      bit [35:0] other = at(24'h4800 + round, set);
      touched.push_back(line);
      touched.push_back(other);
      case (round % 4)
        0: begin
          void'(push(0, line));
          void'(push(1, line | 36'h10));
        end
        1: begin
          void'(push(0, line));
          next_edge();
          void'(push(1, line | 36'h30));
        end
        2: begin
          void'(push(0, line));
          void'(push(1, other));
        end
        default: begin
          void'(push(0, line | 36'h10, 1, random_data(), 16'h00ff));
          next_edge();
          void'(push(1, line | 36'h10));
          void'(push(1, other, 1, random_data(), 16'hff00));
        end
      endcase
      drain();
      void'(push(1, line, 1, random_data(), 16'hffff));
      void'(push(0, other | 36'h20, 1, random_data(), 16'hffff));
      drain();
      read_back('{line, other});
    end

    // a replayed or parked request followed by a younger one to its line from the same port
    for (int round = 0; round < 24; round++) begin
      int        set = 70 + round % 16;
      bit [35:0] line = at(24'h5000 + round, set);
      bit [35:0] missing = at(24'h5800 + round, set);
      touched.push_back(line);
      touched.push_back(missing);
      void'(push(0, line));
      drain();
      wait_cycles(3);
      if (round % 2 == 0) begin
        void'(push(1, missing));
        wait_cycles(round % 3);
        void'(push(0, line));
        void'(push(0, line, 1, random_data(), random_strobe()));
        void'(push(0, line));
      end else begin
        void'(push(0, missing));
        void'(push(0, missing, 1, random_data(), random_strobe()));
        void'(push(0, line, 1, random_data(), random_strobe()));
        void'(push(0, missing));
        void'(push(1, line | 36'h20));
      end
      drain();
      read_back('{line, missing});
    end

    // write hit to a dirty line and a read of the same beat from the other port
    for (int round = 0; round < 8; round++) begin
      int         set = 90 + round;
      bit [35:0]  line = at(24'h5a00 + round, set) | (36'(round % 4) << 4);
      bit [127:0] old_data;
      bit [127:0] new_data = random_data();
      bit [127:0] seen;
      bit         error;
      int         reader;
      int         earlier;
      touched.push_back(line & ~36'h3f);
      write(0, line, random_data(), 16'hffff, error);
      read(1, line, old_data, error);
      drain();
      void'(push(0, line, 1, new_data, 16'hffff));
      if (round % 2 == 0)
        next_edge();
      reader = push(1, line);
      result(1, reader, seen, error);
      if (seen != old_data && seen != new_data)
        report($sformatf("read racing a write hit of %h returned %h, neither old %h nor new %h", line, seen, old_data, new_data));
      drain();
      read(1, line, seen, error);
      if (seen != new_data)
        report($sformatf("read of %h after the write response returned %h, written %h", line, seen, new_data));
      earlier = memory.written_back(line[35:6]);
      for (int k = 0; k < 14; k++)
        void'(push(k % 2, at(24'h5b00 + k, set)));
      drain();
      wait_written_back(line, earlier, 400, "dirty line evicted after a racing write hit");
      read_back('{line & ~36'h3f});
    end

    settle();
    read_back(touched);
  endtask

  // --------------------------------------------------------------
  //  write_edges: lookups in the slots around registered row and tag writes
  // --------------------------------------------------------------

  task automatic run_write_edges();
    bit [35:0] touched[$];
    bit        error;

    power_up();
    set_memory(10, 30, 100, 100, 1);
    set_rates(100, 100);

    // A row written at the end of E reaches its macro one edge later, at the data edge of the
    // slot three cycles behind the write, so that slot stays empty. The read goes to the other
    // half of the line or to a line of another set, both in way 0 of a fresh set, so it is not
    // held and meets the write in that slot at one of the offsets.
    for (int round = 0; round < 36; round++) begin
      int        offset = round % 6;
      int        kind = round / 6 % 3;
      bit [35:0] line = at(24'h7800 + round, 20 + round);
      bit [35:0] other = at(24'h7880 + round, 60 + round);
      bit [35:0] target = line | (36'(round % 2) << 4);
      bit [35:0] reader = (round < 18) ? (line | 36'h20 | (36'(round % 2) << 4)) : (other | (36'(round % 4) << 4));
      touched.push_back(line);
      touched.push_back(other);
      load('{line, other});
      if (kind == 0)
        write(0, line | 36'h30, random_data(), 16'hffff, error);
      if (kind == 2) begin
        void'(push(0, target, 1, random_data(), random_strobe() | 16'h1));
        wait_cycles(offset);
        void'(push(0, reader));
      end else begin
        void'(push(0, target, 1, random_data(), random_strobe() | 16'h1));
        wait_cycles(offset);
        void'(push(1, reader));
      end
      drain();
      read_back('{line, other});
    end

    // A miss writes the tags one edge after D, so a lookup of its set granted two cycles behind
    // it reads the row before that write and is replayed. The victim is the first line of a
    // fresh set, and the other port writes or reads it at each offset behind the miss.
    for (int round = 0; round < 24; round++) begin
      int        offset = round % 6;
      int        set = 100 + round;
      bit [35:0] victim = at(24'h7a00, set);
      bit [35:0] missing = at(24'h7a08, set);
      bit [35:0] fill[$];
      for (int k = 1; k < 8; k++)
        fill.push_back(at(24'h7a00 + k, set));
      touched.push_back(victim);
      touched.push_back(missing);
      touched = {touched, fill};
      load_in_order({victim, fill});
      void'(push(0, missing));
      wait_cycles(offset);
      case (round / 6)
        0: void'(push(1, victim | 36'h10, 1, random_data(), 16'h00ff));
        1: void'(push(1, victim | 36'h30));
        2: void'(push(0, victim | 36'h20, 1, random_data(), 16'hff00));
        default: void'(push(1, missing | 36'h10, 1, random_data(), 16'h0ff0));
      endcase
      drain();
      read_back('{victim, missing});
    end

    settle();
    read_back(touched);
  endtask

  // --------------------------------------------------------------
  //  misses: evictions, hits under a miss, delayed write responses
  // --------------------------------------------------------------

  task automatic run_misses();
    bit [35:0] pool[$];
    bit [35:0] hot[$];
    int        counted;
    int        window;
    int        reads;
    bit        error;

    power_up();
    set_memory(20, 80, 60, 70, 1);
    set_rates(80, 80);

    // streaming misses over four thrashed sets
    for (int k = 0; k < 14; k++) begin
      pool.push_back(at(24'h8000 + k, 3));
      pool.push_back(at(24'h8100 + k, 17));
      pool.push_back(at(24'h8200 + k, 64));
      pool.push_back(at(24'h8300 + k, 101));
    end
    for (int k = 0; k < 24; k++)
      pool.push_back(at(24'h8400 + k, $urandom_range(127)));
    traffic(pool, 4000, 60, 40, 1, 4);
    settle();
    read_back(pool);
    if (memory.writebacks_seen == 0)
      report("no dirty line was written back in the miss stream");

    // hits of one port while the other waits on a refill
    set_memory(8, 8, 100, 100, 0);
    set_rates(100, 100);
    for (int k = 0; k < 32; k++)
      hot.push_back(at(24'h8800, k));
    load(hot);
    settle();
    memory.hold_reads = 1;
    reads = memory.reads_seen;
    void'(push(0, at(24'h8900, 90)));
    void'(push(0, hot[3]));
    void'(push(0, at(24'h8901, 91), 1, random_data(), 16'hffff));
    wait_until_reads(reads + 1, 200, "held refill");
    wait_cycles(20);
    stream_hits(1, hot, 500, 100, counted, window);
    $display("hits under a miss: %0d responses in %0d cycles", counted, window);
    $display("FIGURE hit_under_miss_bits_per_cycle %0.2f", 128.0 * counted / window);
    if (counted < window - check_slots(window))
      report($sformatf("port 1 gave %0d hit responses in %0d cycles while port 0 waited on a refill, specified at least %0d",
                       counted, window, window - check_slots(window)));
    register_write(REG_CONTROL, CONTROL_RESET & ~32'h1);
    stream_hits(1, hot, 500, 100, counted, window);
    $display("hits under a miss, scrubber disabled: %0d responses in %0d cycles", counted, window);
    if (counted < window)
      report($sformatf("port 1 gave %0d hit responses in %0d cycles while port 0 waited on a refill with the scrubber disabled",
                       counted, window));
    register_write(REG_CONTROL, CONTROL_RESET);
    memory.hold_reads = 0;
    drain();

    // hits of one port while the memory holds its request ready low
    memory.req_ready_rate = 0;
    wait_cycles(2);
    void'(push(0, at(24'h8902, 92)));
    wait_cycles(30);
    stream_hits(1, hot, 400, 50, counted, window);
    if (counted < window - check_slots(window))
      report($sformatf("port 1 gave %0d hit responses in %0d cycles while mem_req_ready was 0, specified at least %0d",
                       counted, window, window - check_slots(window)));
    memory.req_ready_rate = 100;
    drain();

    // one port's response back-pressure never stalls the other
    port0.ready_rate = 0;
    for (int k = 0; k < 12; k++)
      void'(push(0, hot[k]));
    wait_cycles(40);
    stream_hits(1, hot, 400, 50, counted, window);
    if (counted < window - check_slots(window))
      report($sformatf("port 1 gave %0d hit responses in %0d cycles while port 0 held rsp_ready low, specified at least %0d",
                       counted, window, window - check_slots(window)));
    port0.ready_rate = 100;
    drain();

    // a refill of a line whose write-back awaits its response
    set_memory(10, 40, 100, 100, 1);
    for (int round = 0; round < 4; round++) begin
      int        set = 50 + round;
      bit [35:0] line = at(24'h8a00 + round, set);
      int        earlier;
      write(0, line | 36'h10, random_data(), 16'hffff, error);
      write(0, line | 36'h30, random_data(), 16'h0ff0, error);
      drain();
      memory.held_line      = line[35:6];
      memory.hold_one_write = 1;
      earlier = memory.written_back(line[35:6]);
      for (int k = 0; k < 12; k++)
        void'(push(1, at(24'h8b00 + k, set)));
      wait_written_back(line, earlier, 2000, "delayed write response");
      void'(push(0, line));
      void'(push(0, line | 36'h30));
      for (int k = 0; k < 6; k++)
        void'(push(1, at(24'h8c00 + k, (set + 20 + k) % 128), k % 2, random_data(), 16'hffff));
      wait_cycles(300);
      if (port0.pending() == 0)
        report("a read of a line whose write-back awaits its response was answered before the response");
      memory.hold_one_write = 0;
      drain();
      read_back('{line});
    end

    // a read of the line from the other port, the write response 20 cycles later
    for (int round = 0; round < 2; round++) begin
      bit [35:0] line = at(24'h8d00 + round, 30 + round);
      int        ticket;
      hold_writeback(line, round, 24'h8d10);
      ticket = push(1 - round, line | 36'h10);
      wait_cycles(20);
      if (1 - round == 0 ? port0.done(ticket) : port1.done(ticket))
        report("read of a line answered before the write response of its write-back");
      memory.hold_one_write = 0;
      drain();
      read_back('{line});
    end

    // two reads of the line in consecutive cycles, the write response 0 to 6 cycles after the second
    for (int delay = 0; delay <= 6; delay++) begin
      bit [35:0] line = at(24'h8e00 + delay, 32 + delay);
      int        second;
      hold_writeback(line, 1, 24'h8e10);
      drain();
      void'(push(0, line));
      next_edge();
      second = push(0, line | 36'h10);
      while (!port0.was_accepted(second))
        @(posedge clk);
      wait_cycles(delay);
      memory.hold_one_write = 0;
      wait_done(0, second, 200, $sformatf("second read with the write response %0d cycles late", delay));
      drain();
    end

    // one read of the line, the write response 0 to 6 cycles after it
    for (int delay = 0; delay <= 6; delay++) begin
      bit [35:0] line = at(24'h8f00 + delay, 40 + delay);
      int        ticket;
      hold_writeback(line, 0, 24'h8f10);
      drain();
      ticket = push(1, line | 36'h20);
      while (!port1.was_accepted(ticket))
        @(posedge clk);
      wait_cycles(delay);
      memory.hold_one_write = 0;
      wait_done(1, ticket, 200, $sformatf("read with the write response %0d cycles late", delay));
      drain();
    end

    settle();
    read_back(pool);
    read_back(hot);
  endtask

  // --------------------------------------------------------------
  //  errors: injections, retirement, poison, tag entries, memory errors
  // --------------------------------------------------------------

  // Every bit of the tag entry flipped once in each way of a fresh set, on installs in even
  // rounds and on the dirty bit of a write hit in odd ones. The log keeps the first correction
  // of a round and counts the other seven as lost, so one entry a round accounts for all eight.
  task automatic tag_bit_sweep();
    bit [6:0]   syndromes[$];
    bit [31:0]  where;
    bit [31:0]  info;
    bit [127:0] value;
    bit         error;
    int         lost = 0;

    // scrubber off and no retirement, so every correction comes from the lookups below
    register_write(REG_CONTROL, 32'h0000_0000);
    for (int index = 0; index < 32; index++) begin
      int        set = 8 + index;
      bit [35:0] entries[$];
      bit [6:0]  syndrome;
      for (int k = 0; k < 8; k++)
        entries.push_back(at(24'h6a00 + 8 * index + k, set));
      if (index % 2)
        load(entries);
      foreach (entries[k]) begin
        arm_injection(entries[k], TARGET_TAG, 0, index, 0);
        if (index % 2)
          write(k % 2, entries[k] | 36'h10, random_data(), 16'hff00, error);
        read((k + 1) % 2, entries[k] | 36'h10, value, error);
        if (error !== 1'b0)
          report($sformatf("tag bit %0d of %h: read got rsp_error", index, entries[k]));
      end
      if (fault_corrected !== 1'b1)
        report($sformatf("tag bit %0d: fault_corrected not set", index));

      register_read(REG_ERR_ADDR, where);
      register_read(REG_ERR_INFO, info);
      syndrome = info[9:3];
      lost += 7;
      if (!where[31] || where[7:1] != 7'(set))
        report($sformatf("tag bit %0d: log address %h, expected set %0d", index, where, set));
      if (info[13:11] != CAUSE_TAG_CORRECTED || info[10])
        report($sformatf("tag bit %0d: logged info %h, expected cause %0d", index, info, CAUSE_TAG_CORRECTED));
      if (info[23:16] != lost)
        report($sformatf("tag bit %0d: overflow count %0d, expected %0d", index, info[23:16], lost));
      if (index >= 25 && syndrome != 7'(1 << (index - 25)))
        report($sformatf("tag check bit %0d: syndrome %h", index - 25, syndrome));
      if (index < 25) begin
        if ($countones(syndrome) != 3 || syndrome inside {syndromes})
          report($sformatf("tag bit %0d: syndrome %h not a new column of weight 3", index, syndrome));
        syndromes.push_back(syndrome);
      end
      register_write(REG_ERR_POP, 32'h1);
    end

    for (int way = 0; way < 8; way++)
      expect_register(REG_CORR_COUNT + 8'(way), 32, 32'hff, $sformatf("tag corrections counted for way %0d", way));
    expect_register(REG_STATUS, 32'h0004_0001, 32'h0007_ff01, "no retirement with the threshold at 0");
    expect_register(REG_ERR_ADDR, 0, 32'h8000_0000, "log after the tag sweep");
  endtask

  // Port 0 holds its responses while four error responses and then four normal ones are
  // committed, so that every entry of its response store and the entry four places on
  // hold different error flags
  task automatic stored_error_flags(bit [35:0] poisoned, bit [35:0] normal, string what);
    int         tickets[$];
    bit         expected[$];
    bit [127:0] data;
    bit         error;

    read(0, normal, data, error);
    port0.ready_rate = 0;
    tickets.push_back(push(0, normal | 36'h30));
    expected.push_back(0);
    for (int beat = 0; beat < 4; beat++) begin
      tickets.push_back(push(0, poisoned | (36'(beat) << 4)));
      expected.push_back(1);
    end
    for (int beat = 0; beat < 4; beat++) begin
      tickets.push_back(push(0, normal | (36'(beat) << 4)));
      expected.push_back(0);
    end
    wait_cycles(200);
    port0.ready_rate = 100;
    foreach (tickets[k]) begin
      result(0, tickets[k], data, error);
      if (error !== expected[k])
        report($sformatf("%s: response %0d of %0d got rsp_error %b, expected %b", what, k, tickets.size(), error, expected[k]));
    end
  endtask

  task automatic run_errors();
    bit [35:0]  lines[$];
    bit [35:0]  line;
    bit [7:0]   mask;
    bit [7:0]   after;
    bit [31:0]  data;
    bit [127:0] value;
    bit         error;
    int         way;
    int         reads;
    int         earlier;

    power_up();
    set_memory(10, 30, 100, 100, 1);
    set_rates(100, 100);
    allow_corrected = 1;
    empty_log();

    // one-bit data error in a clean line, found by the read, then other rows of the way
    for (int k = 0; k < 32; k++)
      lines.push_back(at(24'h6100 + k, (5 + 3 * k) % 128));
    load(lines);
    line = at(24'h6001, 5);
    arm_injection(line, TARGET_DATA, 0, 17, 0);
    read_expecting_fault(0, line, 2, 0, "one-bit data error on install");
    foreach (lines[i])
      void'(push(i % 2, lines[i] | (36'(i % 4) << 4)));
    void'(push(1, line | 36'h20));
    void'(push(0, line | 36'h30));
    expect_injected("one-bit data error on install");
    settle(100);
    expect_log(line, CAUSE_DATA_CORRECTED, 1, way, "one-bit data error on install");
    expect_register(REG_CORR_COUNT + 8'(way), 1, 32'hff, "count after one correction");
    expect_normal(1, line, "row read again after its repair");
    settle(20);
    expect_register(REG_CORR_COUNT + 8'(way), 1, 32'hff, "count after the repaired row was read again");
    expect_register(REG_ERR_ADDR, 0, 32'h8000_0000, "log after the repaired row was read again");
    expect_register(REG_STATUS, 32'h0004_0001, 32'h0007_ff01, "no retirement after one correction");
    clear_faults(3'b100);
    next_edge();
    expect_fault(2, 0, "fault_corrected after FAULT_CLEAR");

    // one-bit check error written by a write hit to a clean line
    line = at(24'h6002, 9);
    void'(push(0, line));
    drain();
    arm_injection(line, TARGET_CHECK, 0, 9, 0);
    write(0, line, random_data(), 16'h00ff, error);
    expect_injected("one-bit check error on a write hit");
    read_expecting_fault(1, line, 2, 0, "one-bit check error on a write hit");
    settle();
    expect_log(line, CAUSE_DATA_CORRECTED, 1, way, "one-bit check error", 8'h02);
    clear_faults(3'b100);

    // one-bit tag error written by an install
    line = at(24'h6003, 13);
    arm_injection(line, TARGET_TAG, 0, 4, 0);
    read_expecting_fault(0, line, 2, 0, "one-bit tag error on install");
    expect_injected("one-bit tag error on install");
    settle();
    expect_log(line, CAUSE_TAG_CORRECTED, 2, way, "one-bit tag error");
    register_read(REG_CORR_COUNT + 8'(way), data);
    if (data[7:0] == 0)
      report($sformatf("tag correction in way %0d not counted", way));
    read_back('{line});
    clear_faults(3'b100);

    // one-bit tag errors over every bit of the entry, in every way, set by the dirty bit of a write hit
    for (int round = 0; round < 4; round++) begin
      bit [35:0] entries[$];
      for (int k = 0; k < 8; k++)
        entries.push_back(at(24'h6020 + 8 * round + k, 14 + round));
      load(entries);
      foreach (entries[k]) begin
        int bit_index = 8 * round + k;
        arm_injection(entries[k], TARGET_TAG, 0, bit_index, 0);
        write(k % 2, entries[k] | 36'h10, random_data(), 16'h0ff0, error);
        expect_injected("one-bit tag errors over the entry");
        read_expecting_fault((k + 1) % 2, entries[k] | 36'h10, 2, 0, $sformatf("one-bit tag error in bit %0d", bit_index));
        settle(10);
        if (bit_index >= 25)
          expect_log(entries[k], CAUSE_TAG_CORRECTED, 2, way, $sformatf("one-bit tag error in check bit %0d", bit_index - 25),
                     1 << (bit_index - 25));
        else
          expect_log(entries[k], CAUSE_TAG_CORRECTED, 2, way, $sformatf("one-bit tag error in bit %0d", bit_index));
        clear_faults(3'b100);
      end
      read_back(entries);
    end
    expect_register(REG_STATUS, 32'h1, 32'h0003_ff01, "no retirement after one-bit tag errors");

    // two-bit data error in a clean line, found by the read
    retire_mask(mask);
    line = at(24'h6004, 21);
    arm_injection(line, TARGET_DATA, 1, 3, 40);
    expect_normal(0, line, "two-bit data error in a clean line");
    expect_injected("two-bit data error in a clean line");
    settle();
    expect_log(line, CAUSE_DATA_UNCORRECTABLE, 1, way, "two-bit data error in a clean line");
    retire_mask(after);
    if (after != (mask | (8'h1 << way)) || ones(after) != ones(mask) + 1)
      report($sformatf("clean two-bit error in way %0d: retire mask %h, was %h", way, after, mask));
    read_back('{line});

    // two-bit data error in a dirty line, found by a read: poison
    allow_uncorrectable = 1;
    line = at(24'h6005, 25);
    void'(push(1, line));
    drain();
    board.allow_error(line, cycle, FOREVER, 1);
    arm_injection(line, TARGET_DATA, 1, 130, 150);
    write(0, line | 36'h10, random_data(), 16'hffff, error);
    expect_injected("two-bit data error in a dirty line");
    retire_mask(mask);
    read_expecting_fault(1, line | 36'h10, 1, 1, "two-bit data error in a dirty line");
    settle();
    expect_log(line, CAUSE_DATA_UNCORRECTABLE, 1, way, "two-bit data error in a dirty line");
    retire_mask(after);
    if (after != (mask | (8'h1 << way)))
      report($sformatf("dirty two-bit error in way %0d: retire mask %h, was %h", way, after, mask));
    for (int beat = 0; beat < 4; beat++) begin
      expect_error(beat % 2, line | (36'(beat) << 4), 0, "read of a poisoned line");
      expect_error((beat + 1) % 2, line | (36'(beat) << 4), 1, "write of a poisoned line");
    end
    clear_faults(3'b010);
    next_edge();
    expect_fault(1, 0, "fault_uncorrectable after FAULT_CLEAR");
    read_expecting_fault(0, line | 36'h20, 1, 1, "access to a poisoned line");
    stored_error_flags(line, at(24'h6009, 27), "error flags held in the response store");

    // the poisoned line leaves its retired way only by a poisoned write-back
    memory.held_line      = line[35:6];
    memory.hold_one_write = 1;
    wait_written_back(line, 0, SCRUB_PASS + 4000, "poisoned line cleared from its retired way");
    if (!memory.written_poison[line[35:6]])
      report($sformatf("poisoned line %h written back without mem_req_poison", line));
    begin
      int ticket = push(1, line | 36'h30);
      wait_cycles(20);
      if (port1.done(ticket))
        report("read of a poisoned line answered before the write response of its write-back");
      memory.hold_one_write = 0;
      result(1, ticket, value, error);
      if (error !== 1'b1)
        report("read of a poisoned line during its write-back got no rsp_error");
    end
    expect_error(1, line, 0, "read of a poisoned line after its write-back");
    settle();
    empty_log();

    // a two-bit error in a dirty line that the scrubber finds
    clear_faults(3'b010);
    begin
      bit [35:0] dirty = at(24'h6006, scrub_ahead(6));
      bit [35:0] clean;
      bit [7:0]  found;
      void'(push(0, dirty));
      drain();
      board.allow_error(dirty, cycle, FOREVER, 1);
      arm_injection(dirty, TARGET_DATA, 1, 70, 100);
      write(1, dirty | 36'h10, random_data(), 16'h0ff0, error);
      expect_injected("two-bit data error for the scrubber");
      wait_fault(1, SCRUB_PASS + 4000, "scrubber finds a two-bit error in a dirty line");
      expect_log(dirty, CAUSE_DATA_UNCORRECTABLE, 1, way, "scrubber finds a two-bit error in a dirty line");
      expect_error(0, dirty, 0, "read of a line poisoned by the scrubber");

      // a two-bit error in a clean line that the scrubber finds, ahead of its pass over the poisoned line
      allow_uncorrectable = 0;
      clear_faults(3'b010);
      next_edge();
      clean = at(24'h6007, scrub_ahead(5));
      retire_mask(mask);
      arm_injection(clean | 36'h20, TARGET_DATA, 1, 5, 9);
      expect_normal(0, clean, "clean line with a two-bit error in its other half");
      expect_injected("two-bit data error in a clean half");
      wait_retired(mask, SCRUB_PASS + 4000, found, "scrubber finds a two-bit error in a clean line");
      expect_log(clean | 36'h20, CAUSE_DATA_UNCORRECTABLE, 1, way, "scrubber finds a two-bit error in a clean line");
      if (found != (mask | (8'h1 << way)))
        report($sformatf("scrubbed clean two-bit error in way %0d: retire mask %h, was %h", way, found, mask));
      read_back('{clean});
      expect_fault(1, 0, "fault_uncorrectable after a clean two-bit error");

    end

    // retirement on the correction threshold, after a fresh reset
    allow_uncorrectable = 0;
    clk_reset();
    allow_corrected = 1;
    empty_log();
    register_write(REG_CONTROL, 32'h0000_0201);
    line = at(24'h6010, 33);
    arm_injection(line, TARGET_DATA, 0, 200, 0);
    read_expecting_fault(0, line | 36'h10, 2, 0, "first correction of a way");
    expect_injected("first correction of a way");
    settle();
    expect_log(line, CAUSE_DATA_CORRECTED, 1, way, "first correction of a way");
    expect_register(REG_STATUS, 32'h1, 32'h0000_ff01, "no retirement below the threshold");
    arm_injection(line, TARGET_DATA, 0, 201, 0);
    write(1, line, random_data(), 16'h0f0f, error);
    expect_injected("second correction of a way");
    read_expecting_fault(1, line | 36'h10, 2, 0, "second correction of a way");
    settle(100);
    expect_log(line, CAUSE_DATA_CORRECTED, 1, earlier, "second correction of a way");
    if (earlier != way)
      report($sformatf("second correction of line %h logged in way %0d, first in way %0d", line, earlier, way));
    expect_register(REG_STATUS, {16'h0, 8'h1 << way, 8'h01}, 32'h0000_ff01, "retirement at the threshold");
    expect_register(REG_CORR_COUNT + 8'(way), 2, 32'hff, "count at the threshold");
    read_back('{line});
    register_write(REG_CONTROL, CONTROL_RESET);

    // retirement down to the last way, then misses sharing the one way left
    retire_mask(mask);
    for (int k = 0; k < 10 && ones(mask) < 7; k++) begin
      line = at(24'h6100 + k, 40 + k);
      arm_injection(line, TARGET_DATA, 1, 64, 65);
      expect_normal(k % 2, line, "retiring ways one by one");
      expect_injected("retiring ways one by one");
      settle(20);
      expect_log(line, CAUSE_DATA_UNCORRECTABLE, 1, way, "retiring ways one by one");
      retire_mask(after);
      if (after != (mask | (8'h1 << way)) || ones(after) != ones(mask) + 1)
        report($sformatf("retiring way %0d: retire mask %h, was %h", way, after, mask));
      mask = after;
      read_back('{line});
    end
    line = at(24'h6180, 60);
    arm_injection(line, TARGET_DATA, 1, 64, 65);
    expect_normal(0, line, "two-bit error in the last way");
    expect_injected("two-bit error in the last way");
    settle(20);
    expect_log(line, CAUSE_DATA_UNCORRECTABLE, 1, way, "two-bit error in the last way");
    retire_mask(after);
    if (after != mask)
      report($sformatf("last way %0d retired: retire mask %h, was %h", way, after, mask));
    read_back('{line});
    for (int round = 0; round < 8; round++) begin
      int        set = 70 + round % 3;
      bit [35:0] first = at(24'h6200 + 3 * round, set);
      bit [35:0] second = at(24'h6201 + 3 * round, set);
      bit [35:0] third = at(24'h6202 + 3 * round, set);
      void'(push(0, first));
      void'(push(1, second));
      if (round % 2)
        void'(push(0, third, 1, random_data(), 16'hffff));
      void'(push(0, first | 36'h10, 1, random_data(), random_strobe()));
      void'(push(1, second | 36'h20, 1, random_data(), random_strobe()));
      drain();
      read_back('{first, second, third});
    end
    expect_fault(1, 0, "fault_uncorrectable after clean retirements");

    // memory errors on a refill and on a write response
    clk_reset();
    allow_corrected = 0;
    empty_log();
    line = at(24'h6400, 80);
    memory.inject_error(line, 2);
    board.allow_error(line, cycle, FOREVER, 0);
    expect_error(0, line, 0, "refill answered with mem_rsp_error");
    board.end_errors(line, cycle);
    settle();
    expect_log(line, CAUSE_MEMORY, 1, way, "refill answered with mem_rsp_error");
    read_back('{line});
    line = at(24'h6401, 81);
    memory.inject_error(line, 0);
    board.allow_error(line, cycle, FOREVER, 0);
    void'(push(0, line));
    void'(push(1, line | 36'h10, 1, random_data(), 16'hffff));
    begin
      bit [127:0] unused;
      bit         first_error;
      bit         second_error;
      result(0, port0.next_ticket - 1, unused, first_error);
      result(1, port1.next_ticket - 1, unused, second_error);
      if (first_error !== 1'b1 || second_error !== 1'b1)
        report($sformatf("two requests waiting on a failed refill got rsp_error %b and %b", first_error, second_error));
    end
    board.end_errors(line, cycle);
    settle();
    empty_log();
    read_back('{line});

    // a miss to another line that waits for the refill entry is not failed with it
    for (int round = 0; round < 4; round++) begin
      bit [35:0]  failing = at(24'h6410 + round, 83);
      bit [35:0]  other = at(24'h6418 + round, 84 + round);
      bit [127:0] unused;
      bit         failed;
      int         waiting;
      memory.inject_error(failing, round);
      board.allow_error(failing, 0, FOREVER, 0);
      void'(push(round % 2, failing));
      if (round >= 2)
        next_edge();
      waiting = push(1 - round % 2, other | 36'h10);
      result(1 - round % 2, waiting, unused, failed);
      if (failed !== 1'b0)
        report($sformatf("read of %h, waiting for the refill entry of %h, failed with that refill", other | 36'h10, failing));
      drain();
      board.end_errors(failing, cycle);
      settle();
      empty_log();
    end
    line = at(24'h6402, 82);
    write(0, line, random_data(), 16'hffff, error);
    memory.write_error_armed = 1;
    earlier = memory.written_back(line[35:6]);
    for (int k = 0; k < 14; k++)
      void'(push(1, at(24'h6500 + k, 82)));
    drain();
    wait_written_back(line, earlier, 400, "write-back answered with mem_rsp_error");
    settle();
    expect_log(line, CAUSE_MEMORY, 1, way, "write response with mem_rsp_error");
    read_back('{line});

    // the scrubber finds errors in the other ways while hits stream to one way
    clk_reset();
    allow_corrected = 1;
    empty_log();
    begin
      bit [35:0] busy = at(24'h6700, 110);
      bit [35:0] others[$];
      int        total = 0;
      int        waited = 0;
      for (int k = 1; k < 8; k++)
        others.push_back(at(24'h6700 + k, 110));
      load({busy, others});
      foreach (others[k]) begin
        arm_injection(others[k], TARGET_DATA, 0, 30 + 20 * k, 0);
        write(k % 2, others[k] | 36'h10, random_data(), 16'h00ff, error);
        expect_injected("one-bit errors beside a busy way");
      end
      while (waited < SCRUB_PASS * 3 / 2) begin
        @(posedge clk);
        #0.1;
        waited++;
        for (int port = 0; port < 2; port++)
          while (queued(port) < 4)
            void'(push(port, busy | (36'($urandom_range(3)) << 4)));
      end
      drain();
      for (int way = 0; way < 8; way++) begin
        register_read(REG_CORR_COUNT + 8'(way), data);
        total += data[7:0];
      end
      if (total != 7)
        report($sformatf("scrubber corrected %0d of 7 rows while hits streamed to one way", total));
      expect_fault(2, 1, "scrubber corrections beside a busy way");
      expect_register(REG_STATUS, 32'h1, 32'h0000_ff01, "no retirement after scrubber corrections");
      read_back(others);
      empty_log();
    end
    allow_corrected = 0;
    clear_faults(3'b100);

    // the scrubber corrects a one-bit error at every bit of word 3
    clk_reset();
    allow_corrected = 1;
    empty_log();
    register_write(REG_CONTROL, 32'h0000_0001);
    begin
      bit [35:0] marked[$];
      int        total = 0;
      for (int k = 0; k < 64; k++)
        marked.push_back(at(24'h6800 + k, k));
      load(marked);
      foreach (marked[k]) begin
        arm_injection(marked[k], TARGET_DATA, 0, 192 + k, 0);
        write(k % 2, marked[k] | 36'h10, random_data(), 16'h00ff, error);
        expect_injected("one-bit errors over word 3");
      end
      wait_cycles(SCRUB_PASS * 3 / 2);
      for (int way = 0; way < 8; way++) begin
        register_read(REG_CORR_COUNT + 8'(way), data);
        total += data[7:0];
      end
      if (total != 64)
        report($sformatf("scrubber corrected %0d of 64 one-bit errors over word 3", total));
      expect_fault(2, 1, "scrubber corrections over word 3");
      read_back(marked);
      empty_log();
    end
    register_write(REG_CONTROL, CONTROL_RESET);
    allow_corrected = 0;
    clear_faults(3'b100);

    // one-bit tag errors at every bit of the entry in every way
    clk_reset();
    allow_corrected = 1;
    empty_log();
    tag_bit_sweep();
    register_write(REG_CONTROL, CONTROL_RESET);
    allow_corrected = 0;
    clear_faults(3'b100);

    // uncorrectable tag entry of a dirty line
    allow_uncorrectable = 1;
    clear_faults(3'b111);
    begin
      bit [35:0] broken = at(24'h6600, 100);
      bit [35:0] neighbour = at(24'h6601, 100);
      bit [35:0] absent = at(24'h6602, 100);
      load('{broken, neighbour});
      arm_injection(broken, TARGET_TAG, 1, 2, 9);
      write(0, broken | 36'h10, random_data(), 16'hffff, error);
      expect_injected("two-bit tag error on a dirty bit");
      retire_mask(mask);
      board.allow_error(broken, cycle, FOREVER, 0);
      board.allow_error(absent, cycle, FOREVER, 0);
      reads = memory.reads_seen;
      read_expecting_fault(1, broken, 1, 1, "uncorrectable tag entry, no other way hits");
      settle();
      expect_log(broken, CAUSE_TAG_UNCORRECTABLE, 2, way, "uncorrectable tag entry");
      retire_mask(after);
      if (after != (mask | (8'h1 << way)))
        report($sformatf("uncorrectable tag entry in way %0d: retire mask %h, was %h", way, after, mask));
      read_back('{neighbour});
      expect_error(0, absent, 0, "miss in a set with an uncorrectable tag entry");
      expect_error(1, absent | 36'h10, 1, "write miss in a set with an uncorrectable tag entry");
      expect_error(0, broken | 36'h30, 0, "read of the line in the uncorrectable entry");
      settle();
      if (memory.reads_seen != reads)
        report("a miss in a set with an uncorrectable tag entry sent a refill");
      allow_uncorrectable = 0;
      clk_reset();
      read_back('{broken, neighbour, absent});
    end

    // a tag injection armed over the rewrite of a corrected entry waits for the next write of the line
    allow_corrected = 1;
    empty_log();
    begin
      bit [35:0] marked = at(24'h7d00, 30);
      bit [35:0] fill[$];
      int        earlier;
      load('{marked});
      arm_injection(marked, TARGET_TAG, 0, 6, 0);
      write(0, marked, random_data(), 16'h00ff, error);
      expect_injected("one-bit tag error on the dirty bit");
      arm_injection(marked, TARGET_TAG, 0, 11, 0);
      read_expecting_fault(1, marked, 2, 0, "corrected tag entry rewritten");
      settle();
      expect_register(REG_INJECT, 32'h1, 32'h1, "tag injection armed after the rewrite of a corrected entry");
      expect_log(marked, CAUSE_TAG_CORRECTED, 2, way, "corrected tag entry rewritten");
      clear_faults(3'b100);
      earlier = memory.written_back(marked[35:6]);
      for (int k = 1; k < 9; k++)
        fill.push_back(at(24'h7d00 + k, 30));
      load_in_order(fill);
      wait_written_back(marked, earlier, 400, "line with a pending tag injection evicted");
      read_expecting_fault(0, marked | 36'h10, 2, 0, "tag injection on the install after the rewrite");
      expect_injected("tag injection on the install after the rewrite");
      settle();
      expect_log(marked, CAUSE_TAG_CORRECTED, 2, way, "tag injection on the install after the rewrite");
      read_back('{marked});
      clear_faults(3'b100);
    end

    // a correctable row of an invalid line, found by the scrubber: logged with the tag bits left in
    // the entry, which a victim takes from the miss that removed it
    clk_reset();
    empty_log();
    begin
      int        set = scrub_ahead(10);
      bit [35:0] stale = at(24'h7e00, set);
      bit [35:0] failing = at(24'h7e08, set);
      bit [35:0] fill[$];
      arm_injection(stale, TARGET_DATA, 0, 90, 0);
      load('{stale | 36'h20});
      expect_injected("one-bit data error in the half not read");
      for (int k = 1; k < 8; k++)
        fill.push_back(at(24'h7e00 + k, set));
      load_in_order(fill);
      memory.inject_error(failing, 1);
      board.allow_error(failing, cycle, FOREVER, 0);
      expect_error(0, failing, 0, "failed refill leaves its victim invalid");
      board.end_errors(failing, cycle);
      settle();
      expect_log(failing, CAUSE_MEMORY, 1, way, "failed refill leaves its victim invalid");
      if (fault_corrected !== 1'b0)
        report($sformatf("correctable row of set %0d found before its line was invalidated", set));
      wait_fault(2, 4000, "scrubber finds a correctable row of an invalid line");
      settle();
      expect_log(failing, CAUSE_DATA_CORRECTED, 1, way, "correctable row of an invalid line");
      if (way != 0)
        report($sformatf("correctable row of an invalid line logged in way %0d, victim was way 0", way));
      expect_register(REG_CORR_COUNT, 1, 32'hff, "correctable row of an invalid line counted");
      expect_register(REG_STATUS, 32'h1, 32'h0000_ff01, "no retirement after a correction of an invalid line");
      read_back('{stale, failing});
      clear_faults(3'b100);
    end
    allow_corrected = 0;
  endtask

  // --------------------------------------------------------------
  //  resets: each reset alone in mid-traffic
  // --------------------------------------------------------------

  task automatic run_resets();
    bit [35:0]  pool[$];
    bit [35:0]  line;
    bit [31:0]  data;
    bit         refused;
    bit         error;
    int         reads;
    int         dropped;

    power_up();
    set_memory(10, 40, 80, 90, 1);
    set_rates(100, 90);
    for (int k = 0; k < 40; k++)
      pool.push_back(at(24'h7000 + k, (k * 11) % 128));

    // rst_n between edges in mid-traffic, requests waiting
    fork
      traffic(pool, 1600, 70, 40, 1, 4);
      begin
        wait_cycles(700);
        reset_with_requests(16, "reset in mid-traffic");
      end
    join
    settle();
    read_back(pool);

    // rst_n with refills outstanding, old responses delivered after the sweep
    memory.hold_reads = 1;
    reads = memory.reads_seen;
    void'(push(0, at(24'h7100, 1)));
    void'(push(1, at(24'h7101, 2)));
    void'(push(0, at(24'h7102, 3)));
    wait_until_reads(reads + 1, 300, "refill before a reset");
    wait_cycles(10);
    reads   = memory.reads_seen;
    dropped = memory.old_responses_dropped;
    assert_clk_reset();
    wait_cycles(10);
    void'(push(0, at(24'h7100, 1)));
    void'(push(1, at(24'h7104, 4)));
    release_clk_reset();
    first_accept[0] = -1;
    first_accept[1] = -1;
    checking_first  = 1;
    wait_open();
    check_first_access("refills outstanding at the reset");
    wait_cycles(150);
    if (memory.reads_seen != reads)
      report("a new request was sent before the old responses were back");
    memory.hold_reads = 0;
    drain();
    if (memory.old_responses_dropped != dropped + 1)
      report($sformatf("%0d old responses delivered after the reset, expected 1", memory.old_responses_dropped - dropped));
    read_back('{at(24'h7100, 1), at(24'h7101, 2), at(24'h7102, 3)});

    // rst_n during a write-back burst, its response delivered after the sweep
    begin
      int set = 20;
      int bursts;
      for (int k = 0; k < 8; k++)
        void'(push(k % 2, at(24'h7200 + k, set), 1, random_data(), 16'hffff));
      drain();
      memory.req_ready_rate = 20;
      memory.hold_writes    = 1;
      bursts = memory.writebacks_seen;
      void'(push(1, at(24'h7210, set)));
      @(memory.burst_started);
      line = {memory.burst_line, 6'd0};
      assert_clk_reset();
      wait_cycles(12);
      release_clk_reset();
      wait_open();
      if (memory.writebacks_seen != bursts + 1)
        report("the write-back burst cut by the reset was not finished");
      memory.req_ready_rate = 100;
      wait_cycles(100);
      dropped = memory.old_responses_dropped;
      void'(push(0, line | 36'h30));
      void'(push(1, at(24'h7211, set)));
      wait_cycles(100);
      memory.hold_writes = 0;
      drain();
      if (memory.old_responses_dropped == dropped)
        report("the old write response was not taken after the reset");
      read_back('{line, at(24'h7200, set), at(24'h7201, set)});
    end

    // two resets in a row with an old read outstanding
    settle();
    memory.hold_reads = 1;
    reads = memory.reads_seen;
    void'(push(0, at(24'h7300, 5)));
    wait_until_reads(reads + 1, 300, "read before two resets");
    reads = memory.reads_seen;
    assert_clk_reset();
    wait_cycles(8);
    release_clk_reset();
    wait_cycles(60);
    assert_clk_reset();
    wait_cycles(8);
    release_clk_reset();
    wait_open();
    void'(push(0, at(24'h7300, 5)));
    void'(push(1, at(24'h7301, 6)));
    wait_cycles(200);
    if (memory.reads_seen != reads)
      report("a new read was sent before the read from before two resets was back");
    memory.hold_reads = 0;
    drain();
    read_back('{at(24'h7300, 5), at(24'h7301, 6)});

    // two resets in a row with a write response outstanding
    begin
      bit [35:0] dirty = at(24'h7310, 7);
      hold_writeback(dirty, 0, 24'h7320);
      drain();
      reads = memory.reads_seen;
      assert_clk_reset();
      wait_cycles(8);
      release_clk_reset();
      wait_open();
      assert_clk_reset();
      wait_cycles(8);
      release_clk_reset();
      wait_open();
      void'(push(1, at(24'h7311, 8)));
      void'(push(0, dirty | 36'h10));
      wait_cycles(200);
      if (memory.reads_seen != reads)
        report("a new read was sent before the write response from before two resets was back");
      memory.hold_one_write = 0;
      drain();
      read_back('{dirty, at(24'h7311, 8)});
    end

    // one-bit errors left in rows of sets 1 to 3 are gone after the sweep
    // The sweep keeps every way busy while the scrubber's first reads fall due, so most rows of
    // set 0 wait a whole pass and are not marked. A row of set 4 marked after the sweep shows that
    // the scrubber got past the marked rows.
    begin
      bit [35:0] marked[$];
      bit [35:0] probe = at(24'h7520, 4);
      bit [31:0] data;
      int        total = 0;
      int        way;
      register_write(REG_CONTROL, 32'h0000_0800);
      for (int set = 1; set < 4; set++)
        for (int half = 0; half < 2; half++)
          for (int copy = 0; copy < 2; copy++) begin
            bit [35:0] line = at(24'h7500 + 4 * set + 2 * half + copy, set);
            arm_injection(line | (36'(half) << 5), TARGET_DATA, 0, 37 * (4 * set + 2 * half + copy) % 256, 0);
            expect_normal(copy, line | (36'(1 - half) << 5), "read beside a row holding a one-bit error");
            expect_injected("one-bit error left in a row before a reset of clk");
            marked.push_back(line);
          end
      // The scrubber is enabled again only inside the reset. A walk that stopped at the first
      // row of set 2 or 3 would otherwise read the marked rows before the sweep.
      assert_clk_reset();
      register_write(REG_CONTROL, CONTROL_RESET);
      release_clk_reset();
      wait_open();
      allow_corrected = 1;
      arm_injection(probe | 36'h20, TARGET_DATA, 0, 200, 0);
      expect_normal(0, probe, "read beside the row marked after the sweep");
      expect_injected("one-bit error in a row marked after the sweep");
      while (cycle < open_at + 1600)
        @(posedge clk);
      expect_log(probe | 36'h20, CAUSE_DATA_CORRECTED, 1, way, "scrubber over the rows swept after a reset");
      for (int k = 0; k < 8; k++) begin
        register_read(REG_CORR_COUNT + 8'(k), data);
        total += data[7:0];
      end
      if (total != 1)
        report($sformatf("scrubber made %0d corrections over the rows swept after a reset, expected 1", total));
      clear_faults(3'b100);
      allow_corrected = 0;
      read_back(marked);
    end

    // an injection armed before a reset of clk, or during it, is made after the sweep
    allow_corrected = 1;
    for (int round = 0; round < 3; round++) begin
      bit [35:0] line = at(24'h7600 + round, 24 + round);
      int        way;
      if (round < 2) begin
        arm_injection(line, TARGET_DATA, 0, 9 + round, 0);
        clk_reset(40);
      end else begin
        assert_clk_reset();
        arm_injection(line, TARGET_DATA, 0, 11, 0);
        release_clk_reset();
        wait_open();
      end
      expect_register(REG_INJECT, 32'h1, 32'h1, "injection still armed after a reset of clk");
      read_expecting_fault(round % 2, line, 2, 0, "injection armed across a reset of clk");
      expect_injected("injection armed across a reset of clk");
      settle(20);
      expect_log(line, CAUSE_DATA_CORRECTED, 1, way, "injection armed across a reset of clk");
      clear_faults(3'b100);
    end

    // ring_rst_n alone while the cache runs
    allow_corrected = 1;
    line = at(24'h7400, 9);
    arm_injection(line, TARGET_DATA, 0, 1, 0);
    read_expecting_fault(0, line, 2, 0, "correction before the ring reset");
    fork
      traffic(pool, 1200, 60, 40, 1, 4);
      begin
        longint released;
        bit      seen;
        bit [55:0] found;
        wait_cycles(100);
        register_write(REG_CONTROL, 32'h0000_0500);
        register_write(REG_INJECT_ADDR, 32'h0012_3456);
        register_write(REG_INJECT, 32'h0000_0024);
        expect_register(REG_CONTROL, 32'h0000_0500, 32'hffff_ffff, "CONTROL before the ring reset");
        register_write(REG_CONTROL, 32'h0000_0101);
        arm_injection(at(24'h7410, 12), TARGET_DATA, 0, 3, 0);
        @(posedge ring_clk);
        #(ring_period_ns * 0.3);
        ring_rst_n = 0;
        repeat (3) @(posedge ring_clk);
        ring.send(ring.pack(8'h00, 8'h01, REG_CONTROL, 32'h0));
        release_ring_reset();
        released = ring_released_at;
        ring.expect_packet(ring.pack(8'h80, 8'h81, REG_CONTROL, CONTROL_RESET), '1, found, seen);
        if (!seen)
          report("no CONTROL read answer after the ring reset");
        if (ring.first_start_after(released) - released > RING_OPEN_EDGE)
          report($sformatf("first ring byte taken %0d edges after the ring reset, specified %0d",
                           ring.first_start_after(released) - released, RING_OPEN_EDGE));
        expect_register(REG_INJECT_ADDR, 0, 32'hffff_ffff, "INJECT_ADDR after the ring reset");
        expect_register(REG_INJECT, 0, 32'hffff_ffff, "INJECT after the ring reset");
        expect_register(REG_STATUS, 32'h0004_0001, 32'h0007_0001, "STATUS after the ring reset");
        expect_fault(2, 1, "fault_corrected across the ring reset");
      end
    join

    // the clk domain took the reset configuration: injection cancelled, threshold 8
    clear_faults(3'b100);
    allow_corrected = 0;
    expect_normal(0, at(24'h7410, 12), "write after the ring reset cancelled the injection");
    settle(20);
    expect_fault(2, 0, "injection armed before the ring reset");
    allow_corrected = 1;
    line = at(24'h7420, 13);
    arm_injection(line, TARGET_DATA, 0, 77, 0);
    read_expecting_fault(1, line, 2, 0, "correction after the ring reset");
    settle(20);
    expect_register(REG_STATUS, 32'h0004_0001, 32'h0007_ff01, "threshold back to 8 after the ring reset");
    clear_faults(3'b100);
    settle();
    read_back(pool);

    // ring registers across a reset of clk, refusals while clk is in reset
    register_write(REG_CONTROL, 32'h0000_0601);
    assert_clk_reset();
    repeat (4) @(posedge ring_clk);
    ring.read_register(REG_STATUS, data, refused);
    if (!refused)
      report("STATUS read while clk is in reset was not refused");
    ring.access(8'h02, REG_FAULT_CLEAR, 32'h0000_0007, data, refused);
    if (!refused || data != 32'h7)
      report($sformatf("FAULT_CLEAR while clk is in reset: refused %b, data %h", refused, data));
    register_write(REG_CONTROL, 32'h0000_0701);
    expect_register(REG_CONTROL, 32'h0000_0701, 32'hffff_ffff, "CONTROL written while clk is in reset");
    repeat (4) @(posedge ring_clk);
    #0.1;
    if ({fault_lockstep, fault_uncorrectable, fault_corrected} !== 3'b0)
      report("fault outputs not cleared while rst_n is asserted");
    allow_corrected = 0;
    release_clk_reset();
    first_accept[0] = -1;
    first_accept[1] = -1;
    checking_first  = 1;
    void'(push(0, pool[0]));
    void'(push(1, pool[1] | 36'h10, 1, random_data(), 16'h0ff0));
    wait_open();
    check_first_access("reset while ring registers were written");
    expect_register(REG_CONTROL, 32'h0000_0701, 32'hffff_ffff, "CONTROL after a reset of clk");
    expect_register(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS after a reset of clk");
    register_write(REG_CONTROL, CONTROL_RESET);
    traffic(pool, 400, 60, 40, 1, 4);
    settle();
    read_back(pool);
  endtask

  // --------------------------------------------------------------
  //  ring: registers, forwarding, back-pressure
  // --------------------------------------------------------------

  task automatic ring_battery(string what);
    bit [31:0] data;
    bit        refused;
    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, what);
    expect_register(REG_CONTROL, CONTROL_RESET, 32'hffff_ffff, what);
    register_write(REG_CONTROL, 32'hffff_ffff);
    expect_register(REG_CONTROL, 32'h0000_ff01, 32'hffff_ffff, what);
    register_write(REG_CONTROL, 32'h0000_0300);
    expect_register(REG_CONTROL, 32'h0000_0300, 32'hffff_ffff, what);
    register_write(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_STATUS, 32'h1, 32'hffff_ffff, what);
    register_write(REG_INJECT, 32'hfff0_0006);
    expect_register(REG_INJECT, 32'h0000_0006, 32'hffff_ffff, what);
    register_write(REG_INJECT, 32'h000a_bcd6);
    expect_register(REG_INJECT, 32'h000a_bcd6, 32'hffff_ffff, what);
    register_write(REG_INJECT, 32'h0);
    register_write(REG_INJECT_ADDR, 32'hffff_ffff);
    expect_register(REG_INJECT_ADDR, 32'h7fff_ffff, 32'hffff_ffff, what);
    register_write(REG_INJECT_ADDR, 32'h1234_5678);
    expect_register(REG_INJECT_ADDR, 32'h1234_5678, 32'hffff_ffff, what);
    register_write(REG_INJECT_ADDR, 32'h0);
    expect_register(REG_ERR_ADDR, 0, 32'hffff_ffff, what);
    expect_register(REG_ERR_INFO, 0, 32'hffff_ffff, what);
    for (int way = 0; way < 8; way++)
      expect_register(REG_CORR_COUNT + 8'(way), 0, 32'hffff_ffff, what);
    begin
      bit [7:0] write_only[3] = '{REG_SELFTEST, REG_FAULT_CLEAR, REG_ERR_POP};
      bit [7:0] read_only[5] = '{REG_ID, REG_STATUS, REG_ERR_ADDR, REG_ERR_INFO, REG_CORR_COUNT + 8'd3};
      bit [7:0] unknown[6] = '{8'h07, 8'h0b, 8'h0f, 8'h18, 8'h40, 8'hff};
      foreach (write_only[i]) begin
        ring.read_register(write_only[i], data, refused);
        if (refused || data != 0)
          report($sformatf("%s: read of write-only register %02h: refused %b, data %h", what, write_only[i], refused, data));
      end
      foreach (read_only[i]) begin
        ring.access(8'h02, read_only[i], 32'h0000_00ff, data, refused);
        if (!refused || data != 0)
          report($sformatf("%s: write of read-only register %02h: refused %b, data %h", what, read_only[i], refused, data));
      end
      foreach (unknown[i]) begin
        ring.read_register(unknown[i], data, refused);
        if (!refused || data != 0)
          report($sformatf("%s: read of unknown register %02h: refused %b, data %h", what, unknown[i], refused, data));
        ring.access(8'h02, unknown[i], 32'h1234_5678, data, refused);
        if (!refused || data != 0)
          report($sformatf("%s: write of unknown register %02h: refused %b, data %h", what, unknown[i], refused, data));
      end
      ring.access(8'h03, REG_ID, 32'h0, data, refused);
      if (!refused || data != 0)
        report($sformatf("%s: unknown opcode: refused %b, data %h", what, refused, data));
      ring.access(8'h04, REG_CONTROL, 32'hffff_ffff, data, refused);
      if (!refused || data != 0)
        report($sformatf("%s: unknown opcode 04: refused %b, data %h", what, refused, data));
      expect_register(REG_CONTROL, CONTROL_RESET, 32'hffff_ffff, what);
    end
  endtask

  // Packets for other slices come out in order, with the hop count lowered
  task automatic ring_forwarding(int count, string what);
    bit [55:0] expected[$];
    bit [55:0] packet;
    bit [55:0] found;
    bit                       seen;
    int                       own = 0;
    int                       last = -1;
    for (int k = 0; k < count; k++) begin
      case ($urandom_range(2))
        0: begin
          packet = {$urandom(), 8'($urandom()), 8'($urandom()), 1'b0, 7'($urandom_range(1, 127))};
          ring.send(packet);
          expected.push_back(packet - 56'h1);
        end
        1: begin
          packet = {$urandom(), 8'($urandom()), 8'($urandom()) | 8'h80, 8'h80};
          ring.send(packet);
          expected.push_back(packet);
        end
        default: begin
          ring.send(ring.pack(8'h00, 8'h01, REG_ID, $urandom()));
          own++;
        end
      endcase
    end
    foreach (expected[i]) begin
      ring.expect_packet(expected[i], '1, found, seen);
      if (!seen)
        report($sformatf("%s: forwarded packet %h missing", what, expected[i]));
      else if (ring.found_index < last)
        report($sformatf("%s: forwarded packet %h overtook an earlier one", what, expected[i]));
      else
        last = ring.found_index;
    end
    for (int k = 0; k < own; k++) begin
      ring.expect_packet(ring.pack(8'h80, 8'h81, REG_ID, ID_VALUE), '1, found, seen);
      if (!seen)
        report($sformatf("%s: answer %0d of %0d to an own read missing", what, k + 1, own));
    end
    repeat (20) @(posedge ring_clk);
    if (ring.received.size() != 0)
      report($sformatf("%s: %0d unexpected packets on ring_out, first %h", what, ring.received.size(), ring.received[0]));
    ring.received.delete();
    ring.arrival.delete();
  endtask

  task automatic run_ring();
    bit [35:0] pool[$];
    bit [55:0] found;
    bit seen;

    power_up();
    set_memory(10, 30, 100, 100, 1);
    for (int k = 0; k < 24; k++)
      pool.push_back(at(24'h9000 + k, k * 5));

    ring_battery("ring registers");
    ring_forwarding(40, "forwarding");

    // the same with back-pressure on both sides while the cache runs
    ring.valid_rate = 50;
    ring.ready_rate = 30;
    fork
      traffic(pool, 6000, 40, 30, 1, 3);
      begin
        ring_battery("ring registers with back-pressure");
        ring_forwarding(60, "forwarding with back-pressure");
      end
    join
    ring.valid_rate = 100;
    ring.ready_rate = 100;

    // ring_out held off for a long time
    ring.ready_rate = 0;
    for (int k = 0; k < 6; k++)
      ring.send({32'h1000_0000 + k, 8'h01, 8'h01, 8'h03});
    repeat (200) @(posedge ring_clk);
    ring.ready_rate = 100;
    for (int k = 0; k < 6; k++) begin
      ring.expect_packet({32'h1000_0000 + k, 8'h01, 8'h01, 8'h02}, '1, found, seen);
      if (!seen)
        report($sformatf("forwarded packet %0d lost while ring_out was held", k));
    end

    // cut packets: a start byte always begins a new packet
    ring.allow_cut = 1;
    ring.send_bytes('{9'h100, 9'h001, 9'h002});
    ring.send(ring.pack(8'h00, 8'h01, REG_ID, 0));
    ring.send_bytes('{9'h102, 9'h001, 9'h044, 9'h055});
    ring.send({32'hcafe_f00d, 8'h11, 8'h22, 8'h05});
    ring.expect_packet(ring.pack(8'h80, 8'h81, REG_ID, ID_VALUE), '1, found, seen);
    if (!seen)
      report("command after a cut command not answered");
    ring.expect_packet({32'hcafe_f00d, 8'h11, 8'h22, 8'h04}, '1, found, seen);
    if (!seen)
      report("packet after a cut packet not forwarded");
    repeat (40) @(posedge ring_clk);
    if (ring.cut.size() != 1 || ring.cut.size() > 0 && ring.cut[0] != 32'h5544_0101)
      report($sformatf("cut packet forwarded as %0d pieces, first %h", ring.cut.size(), ring.cut.size() ? ring.cut[0] : 0));
    if (ring.received.size() != 0)
      report($sformatf("%0d unexpected packets after the cut packets", ring.received.size()));
    ring.allow_cut = 0;

    settle();
    read_back(pool);
  endtask

  // --------------------------------------------------------------
  //  lockstep: self-test, clearing, no false fault
  // --------------------------------------------------------------

  task automatic selftest(int port, bit [35:0] addr, bit write_request, string what);
    int         ticket;
    longint     accepted;
    bit [127:0] data;
    bit         error;
    register_write(REG_SELFTEST, 32'h1);
    wait_cycles(4);
    expect_fault(0, 0, {what, ", before the lookup"});
    allow_lockstep = 1;
    ticket = push(port, addr, write_request, random_data(), 16'hffff);
    while (!(port == 0 ? port0.was_accepted(ticket) : port1.was_accepted(ticket))) begin
      @(posedge clk);
      #0.1;
      if (fault_lockstep !== 1'b0 && !(port == 0 ? port0.was_accepted(ticket) : port1.was_accepted(ticket)))
        report($sformatf("%s: fault_lockstep before the request was accepted", what));
    end
    accepted = port == 0 ? port0.accepted_at(ticket) : port1.accepted_at(ticket);
    while (cycle < accepted + LOCKSTEP_EDGE)
      @(posedge clk);
    #0.1;
    if (fault_lockstep !== 1'b1)
      report($sformatf("%s: fault_lockstep not 1 at edge %0d after the request", what, LOCKSTEP_EDGE));
    result(port, ticket, data, error);
    if (error)
      report($sformatf("%s: self-test request got rsp_error", what));
    expect_register(REG_STATUS, 32'h0001_0001, 32'h0007_0001, what);
    clear_faults(3'b110);
    expect_fault(0, 1, {what, ", after clearing the other faults"});
    wait_cycles(30);
    expect_fault(0, 1, {what, ", sticky"});
    clear_faults(3'b001);
    #0.1;
    expect_fault(0, 0, {what, ", after FAULT_CLEAR"});
    allow_lockstep = 0;
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0007_0001, {what, ", STATUS after FAULT_CLEAR"});
  endtask

  task automatic run_lockstep();
    bit [35:0] pool[$];

    power_up();
    set_memory(10, 30, 100, 100, 1);
    set_rates(100, 100);
    for (int k = 0; k < 32; k++)
      pool.push_back(at(24'ha000 + k, k * 4));
    load(pool);
    settle();

    traffic(pool, 1500, 80, 30, 1, 4);
    settle();

    selftest(0, pool[1], 0, "self-test on a read hit of port 0");
    selftest(1, pool[2] | 36'h10, 1, "self-test on a write hit of port 1");
    selftest(0, at(24'ha100, 77), 0, "self-test on a read miss");
    register_write(REG_SELFTEST, 32'h1);
    selftest(1, pool[3] | 36'h20, 0, "self-test armed twice");
    allow_lockstep = 0;
    wait_cycles(4);
    void'(push(0, pool[4]));
    void'(push(1, pool[5]));
    drain();
    wait_cycles(12);
    expect_fault(0, 0, "one lookup corrupted by a self-test armed twice");

    // a fault event and its clear close together
    begin
      bit [31:0] data;
      bit        refused;
      register_write(REG_SELFTEST, 32'h1);
      allow_lockstep = 1;
      fork
        void'(push(0, pool[6]));
        ring.access(8'h02, REG_FAULT_CLEAR, 32'h1, data, refused);
      join
      drain();
      wait_cycles(12);
      clear_faults(3'b001);
      wait_cycles(2);
      expect_fault(0, 0, "fault_lockstep after the final clear");
      allow_lockstep = 0;
    end

    traffic(pool, 2500, 90, 30, 1, 4);
    settle();
    read_back(pool);
  endtask

  // --------------------------------------------------------------
  //  retirement: tag check of the set at a threshold retirement, then the retired_lines cases
  // --------------------------------------------------------------

  // The check must follow the retirement at once. The bound is far below a scrubber pass,
  // and the scrubber is off, so only the retirement's own check can clear the set.
  localparam int CLEAR_BOUND = 1000;

  // A dirty line with a one-bit error in word 0 of half 0, then one access that finds the
  // error and takes the way's count to a threshold of 1
  task automatic retire_on_threshold(int port, bit [35:0] line, bit read_access, string what);
    bit [127:0] value;
    bit         error;
    bit [7:0]   mask;
    int         way;
    int         written;
    int         reads;
    int         waited = 0;
    longint     found_at;

    clk_reset();
    register_write(REG_CONTROL, 32'h0000_0100);
    empty_log();
    write(port, line, random_data(), 16'hffff, error);
    write(port, line | 36'h20, random_data(), 16'hffff, error);
    drain();
    arm_injection(line, TARGET_DATA, 0, 40, 0);
    write(port, line | 36'h10, random_data(), 16'h00ff, error);
    expect_injected(what);
    expect_register(REG_STATUS, 32'h1, 32'h0000_ff01, {what, ": no retirement before the correction"});

    written = memory.written_back(line[35:6]);
    if (read_access)
      read(1 - port, line, value, error);
    else
      write(1 - port, line | 36'h10, random_data(), 16'hff00, error);
    found_at = cycle;
    if (error !== 1'b0)
      report($sformatf("%s: the correcting access got rsp_error", what));
    while (memory.written_back(line[35:6]) == written && waited < CLEAR_BOUND) begin
      @(posedge clk);
      waited++;
    end

    expect_log(line, CAUSE_DATA_CORRECTED, 1, way, what);
    retire_mask(mask);
    if (mask != 8'(1 << way))
      report($sformatf("%s: retire mask %h, expected way %0d alone", what, mask, way));
    if (memory.written_back(line[35:6]) == written)
      report($sformatf("%s: tag check of set %0d lost, asked for by the retirement of way %0d at the correction answered in cycle %0d; dirty line %h not written back %0d cycles later",
                       what, line[12:6], way, found_at, line, waited));

    reads = memory.reads_seen;
    read(port, line | 36'h30, value, error);
    if (memory.reads_seen == reads)
      report($sformatf("%s: read of %h hit the retired way %0d instead of a refill", what, line | 36'h30, way));
    read_back('{line});
    settle();
  endtask

  task automatic run_retirement();
    power_up();
    set_memory(10, 30, 100, 100, 0);
    set_rates(100, 100);
    allow_corrected = 1;

    // a write hit finds the error, and the check has the queue to itself
    retire_on_threshold(0, at(24'h7000, 20), 0, "threshold reached by a write hit");

    // a read hit finds the error, and its row rewrite enters the queue at the same edge
    retire_on_threshold(1, at(24'h7100, 30), 1, "threshold reached by a read hit");

    // a tag correction reaches the threshold, so the held check takes the set of that entry
    retire_on_tag_count(at(24'h7180, 90), "threshold reached by a tag correction");

    register_write(REG_CONTROL, CONTROL_RESET);

    // every line of the retired ways cleared, as in the retired_lines run
    clear_retired_lines();
  endtask

  // A dirty line whose tag entry took a one-bit flip at its dirty-bit write, then a read that
  // corrects the entry and takes the way's count to a threshold of 1
  task automatic retire_on_tag_count(bit [35:0] line, string what);
    bit [127:0] value;
    bit         error;
    bit [7:0]   mask;
    int         way;
    int         written;
    int         waited = 0;

    clk_reset();
    register_write(REG_CONTROL, 32'h0000_0100);
    empty_log();
    read(0, line, value, error);
    arm_injection(line, TARGET_TAG, 0, 3, 0);
    write(0, line | 36'h10, random_data(), 16'hff00, error);
    expect_injected(what);
    expect_register(REG_STATUS, 32'h1, 32'h0000_ff01, {what, ": no retirement before the correction"});

    written = memory.written_back(line[35:6]);
    read(1, line | 36'h20, value, error);
    if (error !== 1'b0)
      report($sformatf("%s: the correcting read got rsp_error", what));
    while (memory.written_back(line[35:6]) == written && waited < CLEAR_BOUND) begin
      @(posedge clk);
      waited++;
    end

    expect_log(line, CAUSE_TAG_CORRECTED, 2, way, what);
    retire_mask(mask);
    if (mask != 8'(1 << way))
      report($sformatf("%s: retire mask %h, expected way %0d alone", what, mask, way));
    if (memory.written_back(line[35:6]) == written)
      report($sformatf("%s: dirty line %h of retired way %0d not written back %0d cycles after the correction",
                       what, line, way, waited));
    read_back('{line});
    settle();
  endtask

  // --------------------------------------------------------------
  //  retired_lines: every line of retired ways in the set is cleared
  // --------------------------------------------------------------

  // Each case retires ways on a threshold of 1 with the scrubber off, so only the
  // retirement's own tag check, and the checks it asks for, can clear the set. The sweeps
  // delay a second request by 4 to 11 cycles after the correcting read is pushed.
  localparam int FIRST_OFFSET = 4;
  localparam int OFFSETS      = 8;

  // Both halves written, then a one-bit flip in word 0 of half 0
  task automatic dirty_with_error(bit [35:0] line, string what);
    bit error;
    write(0, line, random_data(), 16'hffff, error);
    write(0, line | 36'h20, random_data(), 16'hffff, error);
    drain();
    arm_injection(line, TARGET_DATA, 0, 40, 0);
    write(0, line | 36'h10, random_data(), 16'h00ff, error);
    expect_injected(what);
  endtask

  task automatic start_clearing_case();
    clk_reset();
    register_write(REG_CONTROL, 32'h0000_0100);
    register_write(REG_INJECT, 32'h0);
    empty_log();
  endtask

  task automatic wait_line_written(bit [35:0] line, int earlier, output bit seen);
    seen = 0;
    for (int k = 0; k < CLEAR_BOUND && !seen; k++) begin
      @(posedge clk);
      seen = memory.written_back(line[35:6]) > earlier;
    end
  endtask

  // Way 0 retires on a line of another set, so that the set keeps a line in way 0
  task automatic retire_way_zero(bit [35:0] trigger, string what);
    bit [127:0] value;
    bit         error;
    bit         seen;
    bit [7:0]   mask;
    int         written = memory.written_back(trigger[35:6]);
    read(1, trigger, value, error);
    wait_line_written(trigger, written, seen);
    retire_mask(mask);
    if (mask != 8'h01 || !seen)
      report($sformatf("%s: retire mask %h after the correction of %h in way 0, written back %0d", what, mask, trigger, seen));
    wait_cycles(200);
  endtask

  // Request for the next line against a row rewrite. The check clears the clean line of way 0
  // and asks for way 4 from stage D. A read hit with a correction, granted two slots ahead of
  // the check, sends its row rewrite to the queue at that edge.
  task automatic clear_after_push_edge(output int lost[$]);
    for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
      bit [35:0] clean   = at(24'h7700, 70);
      bit [35:0] other   = at(24'h7720, 72);
      bit [35:0] trigger = at(24'h7710, 71);
      bit [35:0] line    = at(24'h7730, 70);
      string     what    = $sformatf("push edge, offset %0d", offset);
      bit [127:0] value;
      bit         error;
      bit         seen;
      int         written;

      start_clearing_case();
      read(0, clean, value, error);
      dirty_with_error(other, what);
      dirty_with_error(trigger, what);
      dirty_with_error(line, what);
      retire_way_zero(trigger, what);

      written = memory.written_back(line[35:6]);
      void'(push(1, line));
      wait_cycles(offset);
      void'(push(0, other));
      drain();
      wait_line_written(line, written, seen);
      if (!seen) begin
        lost.push_back(offset);
        report($sformatf("%s: dirty line %h of way 4, retired by its own correction, not written back %0d cycles later; the check of set 70 cleared way 0 and its request for way 4 was not taken",
                         what, line, CLEAR_BOUND));
      end
      settle(20);
    end
  endtask

  // Replayed check. A miss in the set, granted one or two slots ahead of the held check, has a
  // tag write in flight, so the check is replayed.
  task automatic clear_after_replay(output int lost[$]);
    for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
      bit [35:0] line = at(24'h7500, 60);
      string     what = $sformatf("replay, offset %0d", offset);
      bit        seen;
      int        written;

      start_clearing_case();
      dirty_with_error(line, what);
      written = memory.written_back(line[35:6]);
      void'(push(1, line));
      wait_cycles(offset);
      void'(push(0, at(24'h7600 + offset, 60)));
      drain();
      wait_line_written(line, written, seen);
      if (!seen) begin
        lost.push_back(offset);
        report($sformatf("%s: dirty line %h of retired way 0 not written back %0d cycles after its correction, with a miss in set 60 beside the check",
                         what, line, CLEAR_BOUND));
      end
      settle(20);
    end
  endtask

  // Busy write-back buffer. Two dirty lines of retired ways share a set. The check writes back
  // the first and asks for the second, which finds the buffer waiting for the first one's
  // write response.
  task automatic clear_after_busy_writeback();
    bit [35:0]  first   = at(24'h7800, 74);
    bit [35:0]  trigger = at(24'h7810, 75);
    bit [35:0]  line    = at(24'h7830, 74);
    string      what    = "write-back busy";
    bit [127:0] value;
    bit         error;
    bit         seen_first;
    bit         seen;
    int         written_first;
    int         written;

    start_clearing_case();
    write(0, first, random_data(), 16'hffff, error);
    dirty_with_error(trigger, what);
    dirty_with_error(line, what);
    retire_way_zero(trigger, what);

    written_first = memory.written_back(first[35:6]);
    written = memory.written_back(line[35:6]);
    read(1, line, value, error);
    wait_line_written(first, written_first, seen_first);
    wait_line_written(line, written, seen);
    if (!seen_first)
      report($sformatf("%s: dirty line %h of retired way 0 not written back by the check of set 74", what, first));
    if (!seen)
      report($sformatf("%s: dirty line %h of way 4, retired by its own correction, not written back %0d cycles after line %h of way 0 in the same set; the check's request for the second line found the write-back buffer busy and was not made again",
                       what, line, CLEAR_BOUND, first));
    settle(20);
  endtask

  // Install into a way retired meanwhile. The eviction read of a dirty victim finds the
  // correction that retires its way, and the refill already bound to that way installs the
  // missing line after the set's check. A one-bit flip armed for that line is made at the
  // refetch's install, so the correction counts show where the line went, and with the
  // threshold at 1 the refetch's way retires too.
  task automatic clear_after_install();
    bit [35:0]  victim  = at(24'h7900, 84);
    bit [35:0]  missing = at(24'h7940, 84);
    bit [35:0]  lines[$];
    string      what    = "install";
    bit [127:0] value;
    bit         error;
    bit [31:0]  count;
    bit [7:0]   mask;
    bit [7:0]   counted;
    int         written;

    start_clearing_case();
    dirty_with_error(victim, what);
    for (int k = 0; k < 7; k++)
      lines.push_back(at(24'h7910 + k, 84));
    load_in_order(lines);
    written = memory.written_back(victim[35:6]);
    arm_injection(missing, TARGET_DATA, 0, 40, 0);
    read(1, missing, value, error);
    expect_injected(what);
    wait_cycles(200);
    retire_mask(mask);
    if (memory.written_back(victim[35:6]) == written || !mask[0])
      report($sformatf("%s: dirty line %h was not the victim of the miss of %h, or way 0 did not retire (mask %h)",
                       what, victim, missing, mask));
    register_read(REG_CORR_COUNT, count);
    if (count[7:0] != 1)
      report($sformatf("%s: line %h, refilled for the eviction of dirty line %h, was installed into way 0 after that eviction read's correction retired the way and the check of set 84 had run (way 0 count %0d, mask %h)",
                       what, missing, victim, count[7:0], mask));
    counted = 8'h00;
    for (int way = 1; way < 8; way++) begin
      register_read(REG_CORR_COUNT + 8'(way), count);
      if (count != 0)
        counted[way] = 1'b1;
      if (count > 1)
        report($sformatf("%s: CORR_COUNT%0d reads %h", what, way, count));
    end
    if ($countones(counted) != 1 || mask != (counted | 8'h01))
      report($sformatf("%s: one-bit flip armed for %h not corrected once at the read after its refetch into a way that is not retired (ways counted %h, mask %h)",
                       what, missing, counted, mask));
    empty_log();
    settle(20);
  endtask

  // The set of the install case, with the missing line's reads held by the memory. The
  // victim's eviction read retires way 0 while the refill bound to way 0 waits.
  task automatic hold_install_into_retired(int tag_base, int set, bit [35:0] missing, string what);
    bit [35:0] victim = at(tag_base, set);
    bit [35:0] lines[$];
    bit [7:0]  mask;
    int        way;
    int        reads;

    start_clearing_case();
    dirty_with_error(victim, what);
    for (int k = 1; k < 8; k++)
      lines.push_back(at(tag_base + k, set));
    load_in_order(lines);
    memory.hold_reads = 1;
    reads = memory.reads_seen;
    void'(push(1, missing));
    wait_until_reads(reads + 1, 400, what);
    wait_cycles(40);
    retire_mask(mask);
    if (mask != 8'h01)
      report($sformatf("%s: retire mask %h with the refill of %h held, expected way 0 retired by the eviction read of %h",
                       what, mask, missing, victim));
    expect_log(victim, CAUSE_DATA_CORRECTED, 1, way, what);
  endtask

  // Two-bit data flip armed for the install. The install into the retired way writes its rows
  // and takes the flip, but no read ever finds it, since the entry stays invalid.
  task automatic install_two_bit_flip();
    bit [35:0]  missing = at(24'h7a40, 86);
    string      what    = "install two bits";
    bit [127:0] value;
    bit         error;
    bit [31:0]  where;
    bit [31:0]  info;
    int         reads;

    hold_install_into_retired(24'h7a00, 86, missing, what);
    arm_injection(missing, TARGET_DATA, 1, 40, 41);
    wait_cycles(40);
    reads = memory.reads_seen;
    memory.hold_reads = 0;
    drain();
    expect_injected(what);
    if (memory.reads_seen == reads)
      report($sformatf("%s: line %h was not read again after its install into retired way 0", what, missing));
    read(0, missing, value, error);
    read(1, missing | 36'h10, value, error);
    wait_cycles(20);
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    if (!where[31] || info[13:11] != CAUSE_DATA_UNCORRECTABLE || where[30:0] != missing[35:5])
      report($sformatf("%s: two-bit data flip armed for %h half 0 was made (INJECT[0] reads 0) at the install into retired way 0, whose entry stays invalid; the next reads of the line were served by the refetch and nothing was logged as uncorrectable (log valid %0d, cause %0d)",
                       what, missing, where[31], info[13:11]));
    empty_log();
    settle(20);
  endtask

  // One-bit tag flip armed for the install. The install into the retired way writes no entry,
  // so the flip must wait for the refetch's install into a way that is not retired.
  task automatic install_tag_flip();
    bit [35:0]  missing = at(24'h7b40, 88);
    string      what    = "install tag flip";
    bit [127:0] value;
    bit         error;
    bit [31:0]  count;
    int         way;

    hold_install_into_retired(24'h7b00, 88, missing, what);
    register_write(REG_CONTROL, 32'h0000_0000);
    arm_injection(missing, TARGET_TAG, 0, 3, 0);
    wait_cycles(40);
    memory.hold_reads = 0;
    drain();
    expect_injected(what);
    read(0, missing | 36'h20, value, error);
    expect_log(missing, CAUSE_TAG_CORRECTED, 2, way, what);
    if (way == 0)
      report($sformatf("%s: tag flip of %h corrected in retired way 0, whose install must write no entry", what, missing));
    register_read(REG_CORR_COUNT + 8'(way), count);
    if (count[7:0] != 1)
      report($sformatf("%s: way %0d count %0d after the tag correction, expected 1", what, way, count[7:0]));
    settle(20);
  endtask

  // Both ports wait on the refill that installs into the retired way: a read that missed and
  // two writes of the other port. All miss again, one refetches and the others follow it.
  task automatic install_with_waiting_writes();
    bit [35:0]  missing = at(24'h7c40, 90);
    string      what    = "install with waiting writes";
    bit [127:0] value;
    bit         error;
    bit [31:0]  count;
    int         reads;

    hold_install_into_retired(24'h7c00, 90, missing, what);
    void'(push(0, missing | 36'h10, 1, random_data(), 16'hffff));
    void'(push(0, missing | 36'h30, 1, random_data(), 16'h0ff0));
    void'(push(1, missing | 36'h20));
    wait_cycles(30);
    if (port0.pending() == 0)
      report($sformatf("%s: writes of %h answered before the refill", what, missing));
    reads = memory.reads_seen;
    memory.hold_reads = 0;
    drain();
    if (memory.reads_seen != reads + 1)
      report($sformatf("%s: %0d memory reads after the held refill of %h, expected one refetch",
                       what, memory.reads_seen - reads, missing));
    reads = memory.reads_seen;
    read_back('{missing});
    if (memory.reads_seen != reads)
      report($sformatf("%s: line %h missed again after its refetch", what, missing));
    expect_register(REG_STATUS, 32'h0000_0100, 32'h0000_ff00, {what, ": retire mask"});
    for (int way = 0; way < 8; way++) begin
      register_read(REG_CORR_COUNT + 8'(way), count);
      if (count != (way == 0 ? 1 : 0))
        report($sformatf("%s: CORR_COUNT%0d reads %h", what, way, count));
    end
    settle(20);
  endtask

  // The held check is asked for again while the write-back buffer waits for a held write
  // response. Port 0 alone streams read hits of other sets meanwhile and must keep every
  // cycle. With reset_inside, clk is reset during the wait instead.
  task automatic spin_on_busy_writeback(bit reset_inside);
    bit [35:0]  first   = at(24'h7d00, 76);
    bit [35:0]  trigger = at(24'h7d10, 77);
    bit [35:0]  line    = at(24'h7d30, 76);
    bit [35:0]  hot[$];
    string      what    = reset_inside ? "reset in spin" : "busy spin";
    bit [127:0] value;
    bit         error;
    bit         seen;
    int         counted;
    int         window;
    int         quiet;
    int         written;

    start_clearing_case();
    for (int k = 0; k < 8; k++)
      hot.push_back(at(24'h7d40, 100 + k));
    load(hot);
    write(0, first, random_data(), 16'hffff, error);
    dirty_with_error(trigger, what);
    dirty_with_error(line, what);
    retire_way_zero(trigger, what);
    if (!reset_inside)
      stream_hits(0, hot, 300, 50, quiet, window);

    memory.held_line      = first[35:6];
    memory.hold_one_write = 1;
    written = memory.written_back(first[35:6]);
    read(1, line, value, error);
    wait_line_written(first, written, seen);
    written = memory.written_back(line[35:6]);

    if (reset_inside) begin
      wait_cycles(40);
      clk_reset();
      memory.hold_one_write = 0;
      wait_cycles(CLEAR_BOUND);
      if (memory.written_back(line[35:6]) != written)
        report($sformatf("%s: line %h written back after the reset of clk", what, line));
      expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_ff01, {what, ": retire mask after the reset"});
      read_back('{line, first});
    end else begin
      stream_hits(0, hot, 300, 50, counted, window);
      $display("case busy_spin: port 0 gave %0d hit responses in %0d cycles while the check waited, %0d before",
               counted, window, quiet);
      if (counted < window)
        report($sformatf("%s: port 0 alone gave %0d hit responses in %0d cycles while the check of set 76 waited for the write-back buffer, which holds line %h until its write response (%0d before the retirement)",
                         what, counted, window, first, quiet));
      memory.hold_one_write = 0;
      wait_line_written(line, written, seen);
      if (!seen)
        report($sformatf("%s: dirty line %h of way 4 not written back after the write response of %h", what, line, first));
    end
    settle(20);
  endtask

  function automatic string listed(int values[$]);
    string text = "";
    foreach (values[k])
      text = {text, $sformatf(" %0d", values[k])};
    return text;
  endfunction

  task automatic run_retired_lines();
    power_up();
    clear_retired_lines();
  endtask

  task automatic clear_retired_lines();
    string scenario = "all";
    int    lost[$];

    void'($value$plusargs("case=%s", scenario));
    set_memory(10, 30, 100, 100, 0);
    set_rates(100, 100);
    allow_corrected = 1;

    if (scenario inside {"all", "push_edge"}) begin
      clear_after_push_edge(lost);
      $display("case push_edge: %0d of %0d offsets lost the check's second line%s", lost.size(), OFFSETS, listed(lost));
      lost.delete();
    end
    if (scenario inside {"all", "replay"}) begin
      clear_after_replay(lost);
      $display("case replay: %0d of %0d offsets lost the check%s", lost.size(), OFFSETS, listed(lost));
      lost.delete();
    end
    if (scenario inside {"all", "writeback_busy"})
      clear_after_busy_writeback();
    if (scenario inside {"all", "install"})
      clear_after_install();
    if (scenario inside {"all", "install_two_bits"})
      install_two_bit_flip();
    if (scenario inside {"all", "install_tag"})
      install_tag_flip();
    if (scenario inside {"all", "install_writes"})
      install_with_waiting_writes();
    if (scenario inside {"all", "busy_spin"})
      spin_on_busy_writeback(0);
    if (scenario inside {"all", "reset_spin"})
      spin_on_busy_writeback(1);

    register_write(REG_CONTROL, CONTROL_RESET);
  endtask

  // --------------------------------------------------------------
  //  random: everything at low rates
  // --------------------------------------------------------------

  task automatic run_random();
    bit [35:0] pool[$];
    int        phases = 14;

    power_up();
    for (int k = 0; k < 11; k++) begin
      pool.push_back(at(24'hb000 + k, 6));
      pool.push_back(at(24'hb100 + k, 66));
      pool.push_back(at(24'hb200 + k, 126));
    end
    for (int k = 0; k < 30; k++)
      pool.push_back(at(24'hb300 + $urandom_range(255), $urandom_range(127)));
    allow_corrected = 1;

    for (int phase = 0; phase < phases; phase++) begin
      int latency = $urandom_range(4, 60);
      set_memory(latency, latency + $urandom_range(60), $urandom_range(30, 100), $urandom_range(30, 100), $urandom_range(1));
      set_rates($urandom_range(30, 100), $urandom_range(30, 100));
      fork
        traffic(pool, 500, $urandom_range(20, 90), $urandom_range(10, 60), 1, $urandom_range(1, 4));
        begin
          bit [35:0] line = pool[$urandom_range(pool.size() - 1)];
          int        event_kind = $urandom_range(5);
          wait_cycles($urandom_range(50, 200));
          case (event_kind)
            0: begin
              int target = $urandom_range(2);
              int index = $urandom_range(255);
              $display("event cycle %0d: one-bit injection, target %0d bit %0d, line %h", cycle, target, index, line);
              arm_injection(line | (36'($urandom_range(1)) << 5), target, 0, index, 0);
            end
            1: begin
              longint armed = cycle;
              $display("event cycle %0d: memory error on the next read of %h", cycle, line);
              memory.inject_error(line, $urandom_range(3));
              board.allow_error(line, 0, FOREVER, 0);
              wait_cycles(300);
              if (memory.error_armed && memory.error_line == line[35:6])
                memory.error_armed = 0;
              for (int k = 0; k < 4000 && memory.error_delivered < armed && memory.failing_reads() != 0; k++)
                @(posedge clk);
              wait_cycles(64);
              $display("event cycle %0d: error window of %h closed, failed refill delivered at %0d", cycle, line, memory.error_delivered);
              board.end_errors(line, cycle);
            end
            2: begin
              $display("event cycle %0d: ring reset", cycle);
              ring_reset($urandom_range(1, 6));
            end
            3: if (phase % 5 == 3) begin
              $display("event cycle %0d: clk reset", cycle);
              reset_with_requests($urandom_range(4, 30), "reset in random traffic");
            end
            default: begin
              bit [31:0] data;
              register_read(REG_STATUS, data);
              if (!data[0])
                report("STATUS init done is 0 in random traffic");
            end
          endcase
        end
      join
      settle(10);
      register_write(REG_INJECT, 32'h0);
    end
    set_rates(100, 100);
    set_memory(10, 20, 100, 100, 1);
    settle();
    read_back(pool);
  endtask

  // --------------------------------------------------------------
  //  hazards: races at the memory port, errors met by writes and drops, one way left, reset phase
  // --------------------------------------------------------------

  task automatic wait_answered(int bound, string what, output bit answered);
    int waited = 0;
    answered = 1;
    while (port0.pending() != 0 || port1.pending() != 0) begin
      @(posedge clk);
      if (++waited > bound) begin
        report($sformatf("%s: requests still waiting after %0d cycles, port 0 %0d, port 1 %0d",
                         what, bound, port0.pending(), port1.pending()));
        answered = 0;
        return;
      end
    end
  endtask

  task automatic wait_offered(bit write_request, int bound, string what, output bit offered);
    int waited = 0;
    offered = 1;
    while (!(mem_req_valid === 1'b1 && mem_req_write === write_request)) begin
      next_edge();
      if (++waited > bound) begin
        report($sformatf("%s: no %s offered on the memory port within %0d cycles", what,
                         write_request ? "write-back" : "read", bound));
        offered = 0;
        return;
      end
    end
  endtask

  // Writes of eight lines of the set, then reads of four more, so that dirty victims are written back
  task automatic dirty_victims(int tag_base, int set, string what);
    int bursts = memory.writebacks_seen;
    bit answered;
    for (int k = 0; k < 8; k++)
      void'(push(k % 2, at(tag_base + k, set), 1, random_data(), 16'hffff));
    for (int k = 8; k < 12; k++)
      void'(push(k % 2, at(tag_base + k, set)));
    wait_answered(3000, $sformatf("%s, misses with dirty victims in set %0d", what, set), answered);
    if (memory.writebacks_seen == bursts)
      report($sformatf("%s: no write-back sent for the dirty victims of misses in set %0d", what, set));
  endtask

  // A tag check's write-back, which no refill waits for, ends while the refill read of another
  // set waits, and its write response is taken with that read or before it
  task automatic writeback_with_read(bit ready_held, string what);
    bit [35:0]  retiring = at(24'h9a00, 20);
    bit [35:0]  missing  = at(24'h9a10, 21);
    bit [127:0] value;
    bit         error;
    bit         offered;
    int         ticket;
    int         written;
    int         reads;
    int         waited = 0;

    restart();
    register_write(REG_CONTROL, 32'h0000_0100);
    allow_corrected = 1;
    set_memory(0, 0, 100, 100, 0);
    dirty_with_error(retiring, what);

    memory.req_ready_rate = 0;
    wait_cycles(4);
    written = memory.written_back(retiring[35:6]);
    read(0, retiring, value, error);
    wait_offered(1, 400, what, offered);
    if (!offered)
      return;
    reads  = memory.reads_seen;
    ticket = push(1, missing);
    wait_cycles(40);

    memory.close_after_burst = ready_held;
    memory.req_ready_rate    = 100;
    while (memory.written_back(retiring[35:6]) == written && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (ready_held) begin
      wait_cycles(20);
      memory.close_after_burst = 0;
      memory.req_ready_rate    = 100;
    end
    wait_done(1, ticket, 2000, {what, ", read of the other set"});
    if (memory.reads_seen != reads + 1 || memory.written_back(retiring[35:6]) != written + 1)
      report($sformatf("%s: %0d reads and %0d write-backs of %h, expected one each", what,
                       memory.reads_seen - reads, memory.written_back(retiring[35:6]) - written, retiring));
    else if (!ready_held && !(memory.read_taken_at == memory.burst_ended_at + 1 && memory.write_answered_at == memory.read_taken_at))
      report($sformatf("%s: last beat at %0d, read taken at %0d, write response at %0d; expected the read and the response one edge after the last beat",
                       what, memory.burst_ended_at, memory.read_taken_at, memory.write_answered_at));
    else if (ready_held && !(memory.write_answered_at == memory.burst_ended_at + 1 && memory.read_taken_at > memory.write_answered_at))
      report($sformatf("%s: last beat at %0d, write response at %0d, read taken at %0d; expected the response one edge after the last beat and the read later",
                       what, memory.burst_ended_at, memory.write_answered_at, memory.read_taken_at));

    dirty_victims(24'h9a40, 22, what);
  endtask

  function automatic bit [127:0] byte_mask(bit [15:0] strobe);
    for (int k = 0; k < 16; k++)
      byte_mask[8*k +: 8] = {8{strobe[k]}};
  endfunction

  // A write hit on a clean line whose row holds a two-bit error in the other beat
  task automatic clean_write_error();
    bit [35:0]  line = at(24'h9b00, 30);
    bit [127:0] data = random_data();
    bit [127:0] value;
    bit [15:0]  strobe = 16'h0ff0;
    string      what = "write hit on a clean row with a two-bit error";
    bit         error;
    bit [7:0]   mask;
    bit [7:0]   after;
    int         way;
    int         reads;

    restart();
    register_write(REG_CONTROL, 32'h0000_0800);
    empty_log();
    retire_mask(mask);
    arm_injection(line | 36'h20, TARGET_DATA, 1, 3, 40);
    expect_normal(0, line, what);
    expect_injected(what);

    reads = memory.reads_seen;
    write(1, line | 36'h30, data, strobe, error);
    if (error !== 1'b0)
      report($sformatf("%s: write of %h got rsp_error, the line being clean", what, line | 36'h30));
    wait_cycles(4);
    expect_fault(1, 0, what);
    settle(20);
    expect_log(line | 36'h20, CAUSE_DATA_UNCORRECTABLE, 1, way, what);
    retire_mask(after);
    if (after != (mask | (8'h1 << way)))
      report($sformatf("%s: retire mask %h, was %h, error logged in way %0d", what, after, mask, way));
    if (memory.reads_seen == reads)
      report($sformatf("%s: line %h not read again from the memory", what, line));

    read(0, line | 36'h30, value, error);
    if (error !== 1'b0 || ((value ^ data) & byte_mask(strobe)) != 0)
      report($sformatf("%s: read of %h after the write got rsp_error %b and data %h, written %h under strobe %h",
                       what, line | 36'h30, error, value, data, strobe));
    read_back('{line});
    settle(20);
  endtask

  // A refill round trip is the memory latency plus about 60 cycles of write-back beats, request
  // register, response beats, install and lookup. With one way left a port's oldest request may
  // wait for the refill in flight, for the write response of its own line, for one refill of the
  // other port and for its own refill. A dirty victim can add a wait for the write-back buffer,
  // so the bound is six round trips.
  localparam int SLOW_LATENCY = 400;
  localparam int ROUND_TRIP   = SLOW_LATENCY + 60;
  localparam int OLDEST_BOUND = 6 * ROUND_TRIP;
  localparam int SLOW_TRAFFIC = 16000;

  // Longest time that a request of the port spent as its oldest unanswered one
  function automatic int oldest_wait(int port, int first, int last, output int worst_ticket);
    longint previous = -1;
    int     worst = 0;
    worst_ticket = -1;
    for (int ticket = first; ticket < last; ticket++) begin
      longint accepted = port == 0 ? port0.accepted_at(ticket) : port1.accepted_at(ticket);
      longint start;
      longint ended;
      if (accepted < 0)
        break;
      start = previous > accepted ? previous : accepted;
      if (port == 0 ? port0.done(ticket) : port1.done(ticket))
        ended = port == 0 ? port0.results[ticket].answered : port1.results[ticket].answered;
      else
        ended = cycle;
      if (ended - start > worst) begin
        worst        = int'(ended - start);
        worst_ticket = ticket;
      end
      previous = ended;
    end
    return worst;
  endfunction

  task automatic one_way_left();
    bit [35:0] pool[$];
    string     what = "one way left";
    bit [7:0]  mask;
    bit        answered;
    int        first [2];
    int        last [2];

    restart();
    register_write(REG_CONTROL, 32'h0000_0100);
    allow_corrected = 1;
    retire_mask(mask);
    for (int k = 0; k < 12 && ones(mask) < 7; k++) begin
      bit [35:0] line = at(24'h9c00 + k, 40 + k);
      arm_injection(line, TARGET_DATA, 0, 17, 0);
      expect_normal(k % 2, line, what);
      expect_injected(what);
      settle(20);
      retire_mask(mask);
    end
    if (ones(mask) != 7) begin
      report($sformatf("%s: retire mask %h after the single-bit corrections, expected seven ways", what, mask));
      return;
    end
    empty_log();

    set_memory(SLOW_LATENCY, SLOW_LATENCY, 100, 100, 0);
    for (int k = 0; k < 8; k++)
      pool.push_back(at(24'h9d00 + k, 100));
    first[0] = port0.next_ticket;
    first[1] = port1.next_ticket;
    traffic(pool, SLOW_TRAFFIC, 50, 50, 1, 3);
    last[0] = port0.next_ticket;
    last[1] = port1.next_ticket;
    wait_answered((port0.pending() + port1.pending()) * 2 * ROUND_TRIP, what, answered);

    begin
      int worst [2];
      int ticket [2];
      for (int port = 0; port < 2; port++) begin
        worst[port] = oldest_wait(port, first[port], last[port], ticket[port]);
        if (worst[port] > OLDEST_BOUND)
          report($sformatf("%s: request %0d of port %0d, accepted at cycle %0d, waited %0d cycles as the oldest of its port, bound %0d (six refills at a memory latency of %0d)",
                           what, ticket[port] - first[port], port,
                           port == 0 ? port0.accepted_at(ticket[port]) : port1.accepted_at(ticket[port]),
                           worst[port], OLDEST_BOUND, SLOW_LATENCY));
      end
      $display("case one_way: longest wait as the oldest request, port 0 %0d, port 1 %0d cycles, bound %0d",
               worst[0], worst[1], OLDEST_BOUND);
    end
  endtask

  task automatic clk_reset_now();
    rst_n  = 0;
    opened = 0;
    memory.clk_reset();
    board.clk_reset();
    port0.flush();
    port1.flush();
  endtask

  // rst_n or ring_rst_n falls a few picoseconds before the edge
  task automatic reset_before_edge();
    @(posedge clk);
    #(period_ns - 0.005);
    clk_reset_now();
  endtask

  task automatic ring_reset_before_edge(int length = 4);
    @(posedge ring_clk);
    #(ring_period_ns - 0.005);
    ring_rst_n = 0;
    repeat (length) @(posedge ring_clk);
    release_ring_reset();
  endtask

  task automatic expect_requests_again(int tag_base, int set, string what);
    int reads = memory.reads_seen;
    int waited = 0;
    bit answered;
    void'(push(1, at(tag_base, set)));
    void'(push(0, at(tag_base + 1, set + 1) | 36'h10));
    while (memory.reads_seen == reads && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (memory.reads_seen == reads)
      report($sformatf("%s: no memory request sent within 600 cycles of the ports opening after the reset", what));
    wait_answered(2000, what, answered);
  endtask

  // The memory takes its handshake inputs at their value a setup time before the edge
  task automatic reset_at_first_beat();
    string what = "rst_n before the edge of write-back beat 0";
    int    bursts;
    bit    answered;
    bit    offered;

    restart();
    set_memory(10, 10, 100, 100, 0);
    memory.sample_ahead = 1;
    for (int k = 0; k < 8; k++)
      void'(push(k % 2, at(24'h9f00 + k, 60), 1, random_data(), 16'hffff));
    wait_answered(3000, what, answered);
    memory.req_ready_rate = 0;
    wait_cycles(3);
    bursts = memory.writebacks_seen;
    void'(push(0, at(24'h9f08, 60)));
    wait_offered(1, 400, what, offered);
    if (!offered)
      return;

    checking_phase = 1;
    memory.req_ready_rate = 100;
    reset_before_edge();
    wait_cycles(12);
    release_clk_reset();
    wait_open();
    if (memory.writebacks_seen != bursts + 1)
      report($sformatf("%s: %0d whole write-backs received, expected the one whose beat 0 met the reset", what,
                       memory.writebacks_seen - bursts));
    expect_requests_again(24'h9f10, 61, what);
    checking_phase = 0;
  endtask

  task automatic reset_at_last_response();
    string what = "rst_n before the edge of a refill's last response beat";
    int    waited = 0;

    restart();
    set_memory(10, 10, 100, 100, 0);
    memory.sample_ahead = 1;
    void'(push(0, at(24'h9f20, 62)));
    forever begin
      next_edge();
      if (mem_rsp_valid === 1'b1 && mem_rsp_last === 1'b1 && mem_rsp_id[1:0] != 2'd3)
        break;
      if (++waited > 400) begin
        report($sformatf("%s: last response beat not offered within 400 cycles", what));
        return;
      end
    end

    checking_phase = 1;
    #(period_ns - 0.1 - 0.005);
    clk_reset_now();
    wait_cycles(12);
    release_clk_reset();
    wait_open();
    expect_requests_again(24'h9f30, 63, what);
    checking_phase = 0;
  endtask

  // The last command before the ring reset is not run again by the clk side after it. The
  // extra STATUS read changes the parity of the request toggle that the reset returns to 0.
  task automatic ring_reset_after_commands();
    string      what = "ring_rst_n before a ring_clk edge";
    bit [31:0]  data;
    bit [127:0] value;
    bit         error;
    int         way;

    restart();
    register_write(REG_CONTROL, 32'h0000_0800);
    allow_corrected = 1;
    empty_log();
    for (int extra = 0; extra < 2; extra++) begin
      bit [35:0] popped = at(24'h9f40 + 2 * extra, 64 + extra);
      bit [35:0] kept   = at(24'h9f41 + 2 * extra, 64 + extra);

      // ERR_POP last
      arm_injection(popped, TARGET_DATA, 0, 9, 0);
      expect_normal(0, popped, what);
      expect_injected(what);
      settle(20);
      arm_injection(kept, TARGET_DATA, 0, 10, 0);
      if (extra)
        register_read(REG_STATUS, data);
      register_write(REG_ERR_POP, 32'h1);
      expect_normal(1, kept, what);
      settle(20);
      checking_phase = 1;
      ring_reset_before_edge();
      checking_phase = 0;
      wait_cycles(40);
      expect_log(kept, CAUSE_DATA_CORRECTED, 1, way, {what, ", after ERR_POP"});

      // SELFTEST last
      if (extra)
        register_read(REG_STATUS, data);
      register_write(REG_SELFTEST, 32'h1);
      allow_lockstep = 1;
      read(0, popped | 36'h20, value, error);
      wait_fault(0, 40, what);
      checking_phase = 1;
      ring_reset_before_edge();
      checking_phase = 0;
      wait_cycles(40);
      clear_faults(3'b001);
      wait_cycles(4);
      allow_lockstep = 0;
      for (int k = 0; k < 4; k++)
        read(k % 2, popped | (36'(k) << 4), value, error);
      wait_cycles(12);
      expect_fault(0, 0, {what, ", after SELFTEST"});
    end
    register_write(REG_CONTROL, CONTROL_RESET);
  endtask

  // A one-bit tag flip armed while a clean line with a two-bit row error is dropped and refetched
  task automatic tag_flip_at_drop();
    bit [35:0]  line = at(24'h9e00, 70);
    string      what = "tag flip armed over the drop of a clean line";
    bit [127:0] value;
    bit [31:0]  data;
    bit         error;
    int         ticket;
    int         reads;
    int         way;

    restart();
    register_write(REG_CONTROL, 32'h0000_0800);
    allow_corrected = 1;
    empty_log();
    arm_injection(line, TARGET_DATA, 1, 3, 40);
    expect_normal(1, line | 36'h20, what);
    expect_injected(what);

    arm_injection(line, TARGET_TAG, 0, 5, 0);
    memory.hold_reads = 1;
    reads  = memory.reads_seen;
    ticket = push(0, line);
    wait_until_reads(reads + 1, 400, what);
    wait_cycles(20);
    register_read(REG_INJECT, data);
    if (!data[0])
      report($sformatf("%s: INJECT[0] reads 0 with the refetch of %h held, so the drop's invalid entry took the flip", what, line));

    // the log is emptied first, since the read's own lookup after the install finds the flip
    expect_log(line, CAUSE_DATA_UNCORRECTABLE, 1, way, what);
    memory.hold_reads = 0;
    result(0, ticket, value, error);
    if (error !== 1'b0)
      report($sformatf("%s: read of %h got rsp_error", what, line));
    expect_injected(what);
    read(1, line | 36'h10, value, error);
    settle(20);
    expect_log(line, CAUSE_TAG_CORRECTED, 2, way, {what, ", lookups after the refetch"});
    read_back('{line});
  endtask

  // A write hit on a clean line with a two-bit error in the other beat of its row, while
  // corrected reads of ten other rows keep the maintenance queue full. The write's offset is
  // counted in edges from the first requests of the burst, which both ports make at one edge.
  localparam int QUEUE_ROWS = 10;

  task automatic queue_full_write(int offset);
    bit [35:0]  line = at(24'h676201 + offset, 101);
    bit [35:0]  target = line | 36'h20;
    bit [127:0] data = random_data();
    bit [15:0]  strobe = 16'h3cc3;
    bit [35:0]  rows[$];
    bit [35:0]  requests [2][$];
    int         tickets [2][$];
    int         write_ticket;
    string      what = $sformatf("write hit on a broken clean row with the maintenance queue full, offset %0d", offset);
    bit [127:0] value;
    bit [31:0]  where;
    bit [31:0]  info;
    bit [31:0]  count;
    bit         error;
    bit [7:0]   mask;
    bit [7:0]   after;
    longint     first;
    longint     accepted;
    int         corrections = 0;
    int         reads;

    restart();
    register_write(REG_CONTROL, 32'h0000_0000);
    allow_corrected = 1;

    // one-bit flips in word 0 of ten rows
    for (int k = 0; k < QUEUE_ROWS; k++) begin
      bit [35:0] row = at(24'h6780 + k, 102 + k);
      rows.push_back(row);
      arm_injection(row, TARGET_DATA, 0, 17, 0);
      expect_normal(k % 2, row | 36'h20, what);
      expect_injected(what);
    end

    // two-bit flip in word 3 of the line's half 1
    arm_injection(target, TARGET_DATA, 1, 200, 230);
    expect_normal(0, line, what);
    expect_injected(what);
    empty_log();
    retire_mask(mask);
    reads = memory.reads_seen;

    // burst
    foreach (rows[k]) begin
      requests[0].push_back(rows[k]);
      requests[1].push_back(rows[QUEUE_ROWS - 1 - k]);
    end
    foreach (requests[0][k])
      tickets[0].push_back(push(0, requests[0][k]));
    foreach (requests[1][k]) begin
      if (k == offset)
        write_ticket = push(1, target, 1, data, strobe);
      tickets[1].push_back(push(1, requests[1][k]));
    end

    result(1, write_ticket, value, error);
    first    = port0.accepted_at(tickets[0][0]) < port1.accepted_at(tickets[1][0])
             ? port0.accepted_at(tickets[0][0]) : port1.accepted_at(tickets[1][0]);
    accepted = port1.accepted_at(write_ticket);
    if (error !== 1'b0)
      report($sformatf("%s: write of %h accepted at edge %0d, %0d edges after the burst's first requests, answered at edge %0d with rsp_error; the line was clean",
                       what, target, accepted, accepted - first, port1.results[write_ticket].answered));
    drain();
    settle(20);
    expect_fault(1, 0, what);

    // events of the burst
    retire_mask(after);
    if (ones(after) != ones(mask) + 1 || (after & mask) != mask)
      report($sformatf("%s: retire mask %h, was %h; expected the way of %h retired", what, after, mask, line));
    if (memory.reads_seen == reads || memory.last_read_line != line[35:6])
      report($sformatf("%s: line %h not read again from the memory (%0d reads since the burst)", what, line,
                       memory.reads_seen - reads));

    // The log keeps the first correction, so the write's row is one more error lost than the
    // corrections counted
    for (int way = 0; way < 8; way++) begin
      register_read(REG_CORR_COUNT + 8'(way), count);
      corrections += count[7:0];
    end
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    if (!where[31] || info[23:16] != corrections)
      report($sformatf("%s: log valid %0d with %0d errors lost after %0d counted corrections; expected the corrections and one uncorrectable row, all but the first lost",
                       what, where[31], info[23:16], corrections));
    empty_log();

    // the write made on the refetched line
    read(0, target, value, error);
    if (error !== 1'b0 || ((value ^ data) & byte_mask(strobe)) != 0)
      report($sformatf("%s: read of %h after the write got rsp_error %b and data %h, written %h under strobe %h",
                       what, target, error, value, data, strobe));
    read_back('{line});
    settle(20);
    $display("case queue_full_write: offset %0d, write accepted %0d edges after the first requests, %0d corrections",
             offset, accepted - first, corrections);
  endtask

  // A write hit on a clean line whose broken row the scrubber has just found, so that the
  // scrubber's row check reads the entry between the write's dirty bit and the drop that
  // clears it. Row {set, 1} of way 0 is read in interval (2 set + 1) 8 of the walk, which
  // starts with the sweep, about 240 cycles before the ports open. The lead is counted back
  // from that interval as reckoned from the opening.
  task automatic scrub_check_at_write(int lead);
    int         set;
    bit [35:0]  line;
    bit [35:0]  target;
    bit [127:0] data = random_data();
    bit [15:0]  strobe = 16'hff00;
    string      what = $sformatf("write hit %0d cycles ahead of the scrubber's row check of its broken clean row", lead);
    bit [127:0] value;
    bit         error;
    bit [7:0]   mask;
    bit [7:0]   after;
    longint     due;
    int         way;
    int         reads;

    restart();
    register_write(REG_CONTROL, 32'h0000_0000);
    set    = scrub_ahead(8);
    line   = at(24'h6790 + lead, set);
    target = line | 36'h20;
    arm_injection(target, TARGET_DATA, 1, 200, 230);
    expect_normal(0, line, what);
    expect_injected(what);
    empty_log();
    retire_mask(mask);
    reads = memory.reads_seen;
    register_write(REG_CONTROL, 32'h0000_0001);

    due = open_at + 16 * (2 * set + 1) * 8 - lead;
    if (cycle >= due)
      report($sformatf("%s: set-up ended at cycle %0d, after the write was due at %0d", what, cycle, due));
    while (cycle < due)
      next_edge();
    write(1, target, data, strobe, error);
    if (error !== 1'b0)
      report($sformatf("%s: write of %h got rsp_error; the line was clean", what, target));
    settle(20);
    expect_fault(1, 0, what);
    register_write(REG_CONTROL, 32'h0000_0000);

    expect_log(target, CAUSE_DATA_UNCORRECTABLE, 1, way, what);
    retire_mask(after);
    if (after != (mask | (8'h1 << way)))
      report($sformatf("%s: retire mask %h, was %h, error logged in way %0d", what, after, mask, way));
    if (memory.reads_seen == reads)
      report($sformatf("%s: line %h not read again from the memory", what, line));
    read(0, target, value, error);
    if (error !== 1'b0 || ((value ^ data) & byte_mask(strobe)) != 0)
      report($sformatf("%s: read of %h after the write got rsp_error %b and data %h, written %h under strobe %h",
                       what, target, error, value, data, strobe));
    read_back('{line});
    settle(20);
  endtask

  // A write hit on clean line L, accepted on port 1 a few edges after an older lookup of that
  // port: a read or a write hit of clean line X, which fails in E, or a read that misses. L and X
  // hold a two-bit error in the row that their requests read. The older lookup is replayed or
  // parked after the write has set L's dirty bit in D, which cancels the write, so its next pass
  // must still find L clean. The older line's refill is held until the log has been read, so
  // that the log then shows the write's own error.
  localparam int OLDER_READ  = 0;
  localparam int OLDER_WRITE = 1;
  localparam int OLDER_MISS  = 2;

  task automatic cancelled_write(int older_request, int offset);
    bit [35:0]  failing = at(24'h7562a6, 8'h4d);
    bit [35:0]  missing = at(24'h7562a7, 8'h4d);
    bit [35:0]  written = at(24'h2d9da3, 8'h23);
    bit [35:0]  older_line = older_request == OLDER_MISS ? missing : failing;
    bit [35:0]  target = written | 36'h30;
    bit [127:0] data = random_data();
    bit [15:0]  strobe = 16'hc3c3;
    string      older_kind = older_request == OLDER_WRITE ? "write hit" : older_request == OLDER_MISS ? "read miss" : "read";
    string      what = $sformatf("write hit cancelled behind a %s, offset %0d", older_kind, offset);
    bit [127:0] value;
    bit         error;
    bit [7:0]   mask;
    bit [7:0]   expected_mask;
    bit [7:0]   after;
    longint     older_accepted;
    longint     accepted;
    int         older;
    int         later;
    int         failing_way;
    int         written_way;
    int         reads;

    restart();
    register_write(REG_CONTROL, 32'h0000_0000);
    empty_log();
    retire_mask(mask);

    // two-bit flips in word 0 of X's half 0 and in word 3 of L's half 1
    arm_injection(failing, TARGET_DATA, 1, 3, 40);
    load('{failing | 36'h20});
    expect_injected(what);
    // a line ahead of L in its set, so that L and X sit in different ways
    load('{at(24'h2d9da4, 8'h23)});
    arm_injection(written | 36'h20, TARGET_DATA, 1, 200, 230);
    load('{written});
    expect_injected(what);

    // the pair on port 1
    reads = memory.reads_seen;
    memory.hold_reads = 1;
    next_edge();
    older = push(1, older_line, older_request == OLDER_WRITE, random_data(), 16'h0ff0);
    repeat (offset) next_edge();
    later = push(1, target, 1, data, strobe);

    wait_until_reads(reads + 1, 400, what);
    wait_cycles(20);
    expected_mask = mask;
    if (older_request != OLDER_MISS) begin
      expect_log(failing, CAUSE_DATA_UNCORRECTABLE, 1, failing_way, what);
      expected_mask |= 8'h1 << failing_way;
    end
    memory.hold_reads = 0;

    wait_done(1, later, 3000, what);
    if (!port1.done(later))
      return;
    error          = port1.results[later].error;
    older_accepted = port1.accepted_at(older);
    accepted       = port1.accepted_at(later);
    if (accepted - older_accepted != offset)
      report($sformatf("%s: write of %h accepted at edge %0d, %0d edges after the %s of %h; the case needs %0d",
                       what, target, accepted, accepted - older_accepted, older_kind, older_line, offset));
    if (error !== 1'b0)
      report($sformatf("%s: write of %h accepted at edge %0d, %0d edges after the %s of %h, answered at edge %0d with rsp_error; the line was clean",
                       what, target, accepted, accepted - older_accepted, older_kind, older_line, port1.results[later].answered));
    wait_cycles(4);
    expect_fault(1, 0, $sformatf("%s, write of %h answered at edge %0d", what, target, port1.results[later].answered));
    settle(20);

    // L dropped, its way retired and the line fetched again
    expect_log(written | 36'h20, CAUSE_DATA_UNCORRECTABLE, 1, written_way, $sformatf("%s, write of %h", what, target));
    expected_mask |= 8'h1 << written_way;
    retire_mask(after);
    if (after != expected_mask)
      report($sformatf("%s: retire mask %h, was %h; expected %h, with the way of %h", what, after, mask, expected_mask, written));
    if (memory.reads_seen < reads + 2 || memory.last_read_line != written[35:6])
      report($sformatf("%s: line %h not read again from the memory after the write accepted at edge %0d (%0d reads since the pair)",
                       what, written, accepted, memory.reads_seen - reads));

    // the write made on the refetched line
    read(0, target, value, error);
    if (error !== 1'b0 || ((value ^ data) & byte_mask(strobe)) != 0)
      report($sformatf("%s: read of %h after the write got rsp_error %b and data %h, written %h under strobe %h",
                       what, target, error, value, data, strobe));
    read_back('{older_line, written});
    settle(20);
    $display("case cancelled_write: %s of %h at edge %0d, write of %h at edge %0d answered at edge %0d",
             older_kind, older_line, older_accepted, target, accepted, port1.results[later].answered);
  endtask

  // The scrubber's tag check of a set must come within one pass while read hits of both ports
  // take every lookup slot. The twelve lines sit in one way. The first line of a fresh set goes
  // to way 0 and the second to way 4.
  localparam int SCRUB_BOUND = 36000;
  localparam int BUSY_LINES  = 12;

  task automatic scrub_tags_busy(int way);
    bit [35:0]  lines[$];
    bit [35:0]  fillers[$];
    bit [35:0]  marked;
    string      what = $sformatf("scrubber tag check under read hits in way %0d", way);
    bit [31:0]  data;
    bit         error;
    bit         streaming;
    bit         seen;
    int         set;
    int         found;
    int         logged_way;
    longint     enabled_at;

    restart();
    register_write(REG_CONTROL, 32'h0000_0000);
    for (int k = 0; k < BUSY_LINES; k++) begin
      lines.push_back(at(24'h5c00 + k, 10 + k));
      fillers.push_back(at(24'h5c80 + k, 10 + k));
    end
    if (way == 4)
      load(fillers);
    load(lines);

    // one-bit flip in the entry, made by the write's dirty bit
    set = scrub_ahead(6);
    while (set >= 10 && set < 10 + BUSY_LINES)
      set = (set + 1) % 128;
    marked = at(24'h5d00, set);
    expect_normal(0, marked, what);
    arm_injection(marked, TARGET_TAG, 0, 9, 0);
    write(1, marked | 36'h10, random_data(), 16'h0ff0, error);
    expect_injected(what);
    register_read(REG_ERR_ADDR, data);
    if (data[31])
      report($sformatf("%s: log not empty before the scrubber is enabled", what));

    // hits in every slot, then the scrubber on
    allow_corrected = 1;
    streaming       = 1;
    fork
      while (streaming) begin
        next_edge();
        for (int port = 0; port < 2; port++)
          while (queued(port) < 4)
            void'(push(port, lines[$urandom_range(BUSY_LINES - 1)] | (36'($urandom_range(3)) << 4)));
      end
      begin
        register_write(REG_CONTROL, 32'h0000_0001);
        enabled_at = cycle;
        while (fault_corrected !== 1'b1 && cycle - enabled_at < SCRUB_BOUND)
          next_edge();
        seen      = fault_corrected === 1'b1;
        found     = int'(cycle - enabled_at);
        streaming = 0;
      end
    join
    drain();
    settle(20);

    if (!seen) begin
      report($sformatf("%s: one-bit flip in the tag entry of %h (set %0d) not found within %0d cycles of CONTROL[0] set; fault_corrected is 0",
                       what, marked, set, SCRUB_BOUND));
    end else begin
      expect_log(marked, CAUSE_TAG_CORRECTED, 2, logged_way, what);
      expect_register(REG_CORR_COUNT + 8'(logged_way), 1, 32'hff, {what, ", count of the entry's way"});
    end
    empty_log();
    $display("case scrub_tags_busy: lines in way %0d, entry of set %0d found %0d cycles after CONTROL[0] set",
             way, set, found);
  endtask

  // The last case is a control. Its write is accepted while the read waits for its held refill,
  // so no lookup cancels it.
  task automatic cancelled_writes();
    int older_requests [7] = '{OLDER_READ, OLDER_READ, OLDER_READ, OLDER_WRITE, OLDER_WRITE, OLDER_MISS, OLDER_READ};
    int offsets [7]        = '{1, 2, 3, 1, 2, 1, 40};

    foreach (offsets[k])
      cancelled_write(older_requests[k], offsets[k]);
  endtask

  // Read hits one at a time into an idle slice with the scrubber on, each accepted three edges
  // after the previous response, so that a hit comes every 9 cycles. The scrubber's tag checks
  // come every 256 cycles, which is 4 modulo 9, so one of any nine checks is asked for in the
  // cycle in which a hit waits for its grant. Each port takes half of the window alone, because
  // the port granted last comes after the maintenance queue in the round-robin order.
  localparam int IDLE_LINES  = 8;
  localparam int IDLE_CHECKS = 9;

  task automatic scrub_idle_slots();
    bit [35:0]  lines[$];
    bit [35:0]  addr;
    string      what = "read hits one at a time into an idle slice, scrubber enabled";
    longint     start;
    longint     accepted;
    longint     answered;
    int         ticket;
    int         hits = 0;
    int         late = 0;

    restart();
    expect_register(REG_CONTROL, CONTROL_RESET, 32'hffff_ffff, what);
    for (int k = 0; k < IDLE_LINES; k++)
      lines.push_back(at(24'h5e00 + k, 13 * k + 5));
    load(lines);
    settle(20);
    next_edge();

    start = cycle;
    for (int port = 0; port < 2; port++)
      while (cycle - start < (port + 1) * IDLE_CHECKS * 256) begin
        addr   = lines[hits % IDLE_LINES] | (36'(hits % 4) << 4);
        ticket = push(port, addr);
        while (!(port == 0 ? port0.done(ticket) : port1.done(ticket)))
          next_edge();
        next_edge();
        accepted = port == 0 ? port0.accepted_at(ticket) : port1.accepted_at(ticket);
        answered = port == 0 ? port0.results[ticket].answered : port1.results[ticket].answered;
        if (answered - accepted != HIT_LATENCY) begin
          report($sformatf("%s: read hit of %h on port %0d accepted at edge %0d, answered at edge %0d: latency %0d cycles, expected %0d",
                           what, addr, port, accepted, answered, answered - accepted, HIT_LATENCY));
          late++;
        end
        hits++;
      end
    settle(20);
    $display("case scrub_idle_slots: %0d read hits in %0d cycles, %0d not answered in %0d cycles",
             hits, 2 * IDLE_CHECKS * 256, late, HIT_LATENCY);
  endtask

  // Port 0's miss waits for the refill entry behind port 1's refill. Port 1's write hit on a
  // clean line of the same set replays port 0's lookup as the entry ends, and port 1's next miss
  // follows a few hits later. The entry is kept for the miss that waited, so port 0 answers first.
  task automatic handover_after_replay(int variant, int ahead, int gap);
    bit [35:0] hot[$];
    bit [35:0] first  = at(24'h6a00 + variant, 10 + 3 * variant);
    bit [35:0] waited = at(24'h6a40 + variant, 11 + 3 * variant);
    bit [35:0] clean  = at(24'h6a80 + variant, 11 + 3 * variant);
    bit [35:0] later  = at(24'h6ac0 + variant, 12 + 3 * variant);
    string     what = $sformatf("refill entry handed over after a replay, %0d hits ahead of the write and %0d behind", ahead, gap);
    int        reads;
    int        waited_ticket;
    int        later_ticket;

    for (int k = 0; k < 4; k++)
      hot.push_back(at(24'h6b00, 124 + k));
    load(hot);
    load('{clean});
    settle(20);
    reads = memory.reads_seen;
    void'(push(1, first));
    wait_until_reads(reads + 1, 200, what);
    waited_ticket = push(0, waited);
    for (int k = 0; k < ahead; k++)
      void'(push(1, hot[k % 4]));
    void'(push(1, clean | 36'h20, 1, random_data(), 16'hffff));
    for (int k = 0; k < gap; k++)
      void'(push(1, hot[(k + 1) % 4] | 36'h10));
    later_ticket = push(1, later);
    drain();
    if (port0.results[waited_ticket].answered > port1.results[later_ticket].answered)
      report($sformatf("%s: port 0's miss of %h, waiting when the entry ended, answered at edge %0d after port 1's later miss of %h at edge %0d",
                       what, waited, port0.results[waited_ticket].answered, later, port1.results[later_ticket].answered));
  endtask

  task automatic handover_cases();
    restart();
    register_write(REG_CONTROL, CONTROL_RESET & ~32'h1);
    set_memory(8, 8, 100, 100, 0);
    handover_after_replay(0, 4, 3);
    handover_after_replay(1, 4, 4);
    handover_after_replay(2, 5, 2);
    handover_after_replay(3, 5, 3);
    register_write(REG_CONTROL, CONTROL_RESET);
  endtask

  // A write hit on a clean line whose row holds a two-bit error, with a one-bit tag flip armed
  // for the line. The write's dirty-bit write takes the flip, and the entry can be read again
  // before the drop of the failed write rewrites it. The row's cause 2 entry must come first and
  // the flip's cause 3 after it, counted once for the entry's way. The log holds one entry and
  // no ring access can pop it between the write and its drop, so the flip may instead show as
  // one error lost.
  task automatic clean_write_tag_flip(int variant, int port, bit half, int tag_bit, int first, int second);
    bit [35:0]  line = at(24'h9f10 + variant, 75 + variant);
    bit [35:0]  target = line | (36'(half) << 5) | 36'h10;
    bit [35:0]  other = line | (36'(!half) << 5);
    bit [127:0] data = random_data();
    bit [15:0]  strobe = 16'h5aa5;
    string      what = $sformatf("tag flip %0d armed over a write hit on a broken clean row, port %0d, half %0d",
                                 tag_bit, port, half);
    bit [127:0] value;
    bit [31:0]  where;
    bit [31:0]  info;
    bit [31:0]  armed;
    bit [31:0]  count;
    bit [7:0]   counts_before [8];
    bit [7:0]   mask;
    bit [7:0]   after;
    bit         error;
    bit         taken;
    string      flip;
    int         counted_way = -1;
    int         bumps = 0;
    int         broken_way;
    int         overflow;
    int         ticket;
    int         reads;

    restart();
    register_write(REG_CONTROL, 32'h0000_0000);
    allow_corrected = 1;
    empty_log();

    // two-bit flip in the row of the write's half, installed by a read of the other half
    arm_injection(line | (36'(half) << 5), TARGET_DATA, 1, first, second);
    ticket = push(1 - port, other);
    wait_done(1 - port, ticket, 2000, {what, ", read of the other half"});
    if (!(port == 0 ? port1.done(ticket) : port0.done(ticket)))
      return;
    expect_injected(what);
    settle(20);

    // nothing has read the broken row yet
    register_read(REG_ERR_ADDR, where);
    if (where[31])
      report($sformatf("%s: log holds an entry before the write (address %h)", what, where[30:0]));
    retire_mask(mask);
    if (mask != 0 || fault_uncorrectable !== 1'b0 || fault_corrected !== 1'b0)
      report($sformatf("%s: retire mask %h, fault_uncorrectable %b, fault_corrected %b before the write",
                       what, mask, fault_uncorrectable, fault_corrected));
    for (int way = 0; way < 8; way++) begin
      register_read(REG_CORR_COUNT + 8'(way), count);
      counts_before[way] = count[7:0];
    end

    // tag flip armed, then the write hit alone
    arm_injection(line, TARGET_TAG, 0, tag_bit, 0);
    register_read(REG_INJECT, armed);
    if (!armed[0])
      report($sformatf("%s: INJECT[0] reads 0 before the write", what));
    reads  = memory.reads_seen;
    ticket = push(port, target, 1, data, strobe);
    wait_done(port, ticket, 2000, {what, ", write"});
    if (!(port == 0 ? port0.done(ticket) : port1.done(ticket)))
      return;
    result(port, ticket, value, error);
    if (error !== 1'b0)
      report($sformatf("%s: write of %h got rsp_error; the line was clean", what, target));
    settle(20);
    expect_fault(1, 0, what);
    if (memory.reads_seen == reads || memory.last_read_line != line[35:6])
      report($sformatf("%s: line %h not read again from the memory", what, line));

    register_read(REG_INJECT, armed);
    taken = !armed[0];
    if (!taken)
      register_write(REG_INJECT, 32'h0);
    for (int way = 0; way < 8; way++) begin
      register_read(REG_CORR_COUNT + 8'(way), count);
      if (count[7:0] != counts_before[way]) begin
        bumps += int'(count[7:0]) - int'(counts_before[way]);
        counted_way = way;
      end
    end

    // entry of the broken row
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    broken_way = info[2:0];
    overflow   = info[23:16];
    if (!where[31] || info[13:11] != CAUSE_DATA_UNCORRECTABLE || where[30:0] != target[35:5]) begin
      report($sformatf("%s: first log entry valid %0d, cause %0d, address %h; expected cause %0d for %h",
                       what, where[31], info[13:11], where[30:0], CAUSE_DATA_UNCORRECTABLE, target[35:5]));
      empty_log();
      return;
    end
    retire_mask(after);
    if (after != (mask | (8'h1 << broken_way)))
      report($sformatf("%s: retire mask %h, was %h, row error logged in way %0d", what, after, mask, broken_way));
    register_write(REG_ERR_POP, 32'h1);

    // entry of the flip, if any
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    if (!taken) begin
      if (where[31] || overflow != 0 || bumps != 0 || fault_corrected !== 1'b0)
        report($sformatf("%s: INJECT[0] still reads 1, yet log valid %0d (cause %0d), %0d lost, %0d corrections counted, fault_corrected %b",
                         what, where[31], info[13:11], overflow, bumps, fault_corrected));
    end else if (bumps == 0 && !where[31] && overflow == 0) begin
      report($sformatf("%s: INJECT[0] reads 0, so the flip was taken, but no cause %0d entry, no error lost and no correction counted (fault_corrected %b)",
                       what, CAUSE_TAG_CORRECTED, fault_corrected));
    end else begin
      if (bumps != 1)
        report($sformatf("%s: %0d corrections counted, expected 1 for the flipped entry (last in way %0d)",
                         what, bumps, counted_way));
      if (fault_corrected !== 1'b1)
        report($sformatf("%s: flip taken, fault_corrected is %b", what, fault_corrected));
      if (where[31]) begin
        if (info[13:11] != CAUSE_TAG_CORRECTED || where[7:1] != line[12:6] || info[2:0] != counted_way
            || info[10:3] == 0 || overflow != 0)
          report($sformatf("%s: second log entry cause %0d, set %0d, way %0d, syndrome %h, %0d lost; expected cause %0d for set %0d in way %0d",
                           what, info[13:11], where[7:1], info[2:0], info[10:3], overflow, CAUSE_TAG_CORRECTED,
                           line[12:6], counted_way));
        register_write(REG_ERR_POP, 32'h1);
      end else if (overflow != 1) begin
        report($sformatf("%s: flip taken, no cause %0d entry and %0d errors lost with the row's entry held, expected 1",
                         what, CAUSE_TAG_CORRECTED, overflow));
      end
    end
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    if (where[31])
      report($sformatf("%s: log holds a further entry, cause %0d", what, info[13:11]));
    empty_log();

    // the write made on the refetched line
    ticket = push(1 - port, target);
    wait_done(1 - port, ticket, 2000, {what, ", read after the write"});
    if (!(port == 0 ? port1.done(ticket) : port0.done(ticket)))
      return;
    result(1 - port, ticket, value, error);
    if (error !== 1'b0 || ((value ^ data) & byte_mask(strobe)) != 0)
      report($sformatf("%s: read of %h after the write got rsp_error %b and data %h, written %h under strobe %h",
                       what, target, error, value, data, strobe));
    read_back('{line});
    settle(20);
    flip = taken ? "taken" : "not taken";
    $display("case clean_write_tag_flip: port %0d, half %0d, tag bit %0d: flip %s, row in way %0d, %0d corrections in way %0d, %0d lost",
             port, half, tag_bit, flip, broken_way, bumps, counted_way, overflow);
  endtask

  task automatic clean_write_tag_flips();
    clean_write_tag_flip(0, 0, 1, 3, 3, 40);
    clean_write_tag_flip(1, 1, 0, 17, 200, 230);
    clean_write_tag_flip(2, 1, 1, 29, 70, 100);
    clean_write_tag_flip(3, 0, 0, 24, 130, 190);
  endtask

  // Port 1's write hit on clean line C is followed, in C's set, by port 0's read miss of B and
  // write hit on clean line A, then by a hit and a write hit of other sets. B's lookup can meet
  // C's tag write and be replayed, which cancels A's write after its dirty bit is set. Edges
  // are counted from the acceptance of C's write. A request behind k others of its port must be
  // answered within 4 (k + 1) refills of L + 40 cycles each, L being the memory's read latency,
  // and then within the hit latency, so the last of the four may take 16 (L + 40) + 6 cycles.
  localparam int RESTORE_LATENCY = 20;
  localparam int RESTORE_REFILL  = RESTORE_LATENCY + 40;

  function automatic bit answered(int port, int ticket);
    return port == 0 ? port0.done(ticket) : port1.done(ticket);
  endfunction

  function automatic longint accepted_edge(int port, int ticket);
    return port == 0 ? port0.accepted_at(ticket) : port1.accepted_at(ticket);
  endfunction

  task automatic restore_loop(int lead, int shift, bit swapped);
    bit [35:0]  clean_c = 36'h08e7ab300;
    bit [35:0]  clean_a = 36'hc53b61300;
    bit [35:0]  missing = 36'hd209f1300;
    bit [35:0]  hit     = 36'hae4b69f00;
    bit [35:0]  written = 36'he68fc6100;
    int         writer  = swapped ? 0 : 1;
    int         chain   = 1 - writer;
    bit [35:0]  addrs [5];
    bit         writes [5] = '{1, 0, 1, 0, 1};
    int         ports [5];
    int         edges [5];
    int         tickets [5];
    bit [127:0] data [5];
    bit [15:0]  strobes [5] = '{16'hffff, 16'hffff, 16'h0ff0, 16'hffff, 16'hf0f0};
    string      names [5] = '{"write of C", "read of B", "write of A", "read hit", "write hit"};
    string      what;
    string      reached = "";
    bit [127:0] value;
    bit         error;
    bit         timing_ok = 1;
    longint     start;
    longint     last = -1;
    int         limit;
    int         reads;
    int         writebacks;
    int         late = 0;

    addrs  = '{clean_c, missing | 36'h30, clean_a | 36'h20, hit | 36'h30, written | 36'h10};
    ports  = '{writer, chain, chain, chain, chain};
    edges  = '{0, lead, lead + 1 + shift, lead + 2 + shift, lead + 3 + shift};
    what   = $sformatf("write hit of C on port %0d, port %0d's miss of B at edge %0d and write of A at edge %0d",
                       writer, chain, edges[1], edges[2]);
    foreach (data[k])
      data[k] = random_data();

    restart();
    register_write(REG_CONTROL, 32'h0000_0000);
    set_memory(RESTORE_LATENCY, RESTORE_LATENCY, 100, 100, 0);
    load('{clean_c, clean_a, hit, written});
    settle(20);
    reads      = memory.reads_seen;
    writebacks = memory.writebacks_seen;

    // A request pushed after an edge is accepted two edges later, with every ready at 1
    start = cycle;
    for (int step = 0; step <= edges[4]; step++) begin
      next_edge();
      foreach (edges[k])
        if (edges[k] == step)
          tickets[k] = push(ports[k], addrs[k], writes[k], data[k], strobes[k]);
    end

    limit = 4 * 4 * RESTORE_REFILL + HIT_LATENCY + edges[4] + 4;
    while (cycle - start < limit) begin
      bit every;
      every = 1;
      foreach (tickets[k])
        every &= answered(ports[k], tickets[k]);
      if (every)
        break;
      next_edge();
    end

    // timing reached
    foreach (tickets[k]) begin
      longint relative;
      relative = accepted_edge(ports[k], tickets[k]) - accepted_edge(ports[0], tickets[0]);
      if (accepted_edge(ports[k], tickets[k]) < 0)
        relative = -1;
      reached = {reached, $sformatf("%s%0d", k == 0 ? "" : " ", relative)};
      if (relative != edges[k])
        timing_ok = 0;
    end
    if (!timing_ok)
      report($sformatf("%s: requests accepted at edges %s, planned %0d %0d %0d %0d %0d", what, reached,
                       edges[0], edges[1], edges[2], edges[3], edges[4]));

    // answers within the bound
    for (int k = 1; k < 5; k++) begin
      int bound;
      bound = 4 * k * RESTORE_REFILL + HIT_LATENCY;
      if (!answered(ports[k], tickets[k])) begin
        report($sformatf("%s: %s of %h on port %0d not answered within %0d cycles (bound %0d)", what, names[k],
                         addrs[k], ports[k], limit, bound));
        late++;
        continue;
      end
      if (ports[k] == 0) begin
        error = port0.results[tickets[k]].error;
        last  = port0.results[tickets[k]].answered > last ? port0.results[tickets[k]].answered : last;
      end else begin
        error = port1.results[tickets[k]].error;
        last  = port1.results[tickets[k]].answered > last ? port1.results[tickets[k]].answered : last;
      end
      if (ports[k] == 0 ? port0.latency(tickets[k]) > bound : port1.latency(tickets[k]) > bound)
        report($sformatf("%s: %s of %h answered %0d cycles after its acceptance, bound %0d", what, names[k],
                         addrs[k], ports[k] == 0 ? port0.latency(tickets[k]) : port1.latency(tickets[k]), bound));
      if (error !== 1'b0)
        report($sformatf("%s: %s of %h got rsp_error", what, names[k], addrs[k]));
    end
    if (!answered(ports[0], tickets[0]))
      report($sformatf("%s: write of C on port %0d not answered within %0d cycles", what, writer, limit));
    if (memory.reads_seen != reads + 1 || memory.last_read_line != missing[35:6])
      report($sformatf("%s: %0d refill reads sent, expected one of %h", what, memory.reads_seen - reads, missing));

    if (late == 0) begin
      drain(400);
      for (int k = 0; k < 5; k++)
        if (writes[k]) begin
          read(chain, addrs[k], value, error);
          if (error !== 1'b0 || ((value ^ data[k]) & byte_mask(strobes[k])) != 0)
            report($sformatf("%s: read of %h after the %s got rsp_error %b and data %h, written %h under strobe %h",
                             what, addrs[k], names[k], error, value, data[k], strobes[k]));
        end
      read_back('{clean_c, clean_a, missing, hit, written});
      settle(20);
    end
    $display("case restore_loop: port %0d writes C, port %0d from edge %0d, accepted at edges %s, %0d of 4 answered, last at edge %0d, bound %0d, %0d refill reads, %0d write-backs",
             writer, chain, lead, reached, 4 - late, last < 0 ? -1 : last - accepted_edge(ports[0], tickets[0]),
             4 * 4 * RESTORE_REFILL + HIT_LATENCY, memory.reads_seen - reads, memory.writebacks_seen - writebacks);
  endtask

  // A shift of -1 with B at edge 2 would put A on B's edge, so that variant moves B as well
  task automatic restore_loops();
    restore_loop(2, 0, 0);
    restore_loop(2, 1, 0);
    restore_loop(1, 0, 0);
    restore_loop(2, 0, 1);
    restore_loop(2, 1, 1);
    restore_loop(1, 0, 1);
    register_write(REG_CONTROL, CONTROL_RESET);
  endtask

  // Port 1's read miss of another set cancels its younger write hit on clean line L after the
  // write's dirty bit was set in D. The tag injection armed for L matches that dirty-bit write.
  // The cancelled write may leave the injection armed, or take the flip, which the entry must
  // then show as a logged and counted correction. The miss's refill is held, so the write is
  // not issued again before INJECT is read.
  task automatic cancelled_write_injection(int offset, int variant, int tag_bit);
    bit [35:0]  line    = at(24'h3b6e10 + variant, 16 + 9 * variant);
    bit [35:0]  missing = at(24'h3b6e50 + variant, 17 + 9 * variant);
    bit [35:0]  target  = line | (36'(variant % 4) << 4);
    bit [127:0] data = random_data();
    bit [15:0]  strobe = 16'h5aa5;
    string      what = $sformatf("tag bit %0d of %h armed over a write cancelled %0d edges behind a miss", tag_bit,
                                 line, offset);
    string      outcome;
    bit [127:0] value;
    bit [31:0]  inject;
    bit [31:0]  where;
    bit [31:0]  info;
    bit [31:0]  count;
    bit [7:0]   counts [8];
    bit         error;
    bit         logged = 0;
    longint     miss_accepted;
    longint     accepted;
    int         miss_ticket;
    int         write_ticket;
    int         reads;
    int         way = -1;
    int         added = 0;

    restart();
    register_write(REG_CONTROL, 32'h0000_0000);
    allow_corrected = 1;
    load('{line});
    settle(20);
    empty_log();
    for (int k = 0; k < 8; k++) begin
      register_read(REG_CORR_COUNT + 8'(k), count);
      counts[k] = count[7:0];
    end
    expect_fault(2, 0, {what, ", before the pair"});

    arm_injection(line, TARGET_TAG, 0, tag_bit, 0);
    expect_register(REG_INJECT, 32'h1, 32'h1, {what, ", after arming"});

    // the pair on port 1
    reads = memory.reads_seen;
    memory.hold_reads = 1;
    next_edge();
    miss_ticket = push(1, missing);
    repeat (offset) next_edge();
    write_ticket = push(1, target, 1, data, strobe);
    wait_until_reads(reads + 1, 400, what);
    wait_cycles(40);
    register_read(REG_INJECT, inject);
    memory.hold_reads = 0;

    wait_done(1, miss_ticket, 2000, {what, ", read miss"});
    wait_done(1, write_ticket, 2000, {what, ", write"});
    if (!port1.done(miss_ticket) || !port1.done(write_ticket)) begin
      $display("case cancelled_write_injection: miss of %h answered %0d, write of %h answered %0d, INJECT[0] %0d with the miss held",
               missing, port1.done(miss_ticket), target, port1.done(write_ticket), inject[0]);
      return;
    end
    miss_accepted = port1.accepted_at(miss_ticket);
    accepted      = port1.accepted_at(write_ticket);
    if (accepted - miss_accepted != offset)
      report($sformatf("%s: write of %h accepted at edge %0d, %0d edges after the miss of %h; the case needs %0d",
                       what, target, accepted, accepted - miss_accepted, missing, offset));
    if (port1.results[miss_ticket].error !== 1'b0 || port1.results[write_ticket].error !== 1'b0)
      report($sformatf("%s: rsp_error %b on the miss and %b on the write", what, port1.results[miss_ticket].error,
                       port1.results[write_ticket].error));
    settle(20);

    // the written beat, then every beat of L
    read(0, target, value, error);
    if (error !== 1'b0 || ((value ^ data) & byte_mask(strobe)) != 0)
      report($sformatf("%s: read of %h after the write got rsp_error %b and data %h, written %h under strobe %h",
                       what, target, error, value, data, strobe));
    read_back('{line, missing});
    settle(20);
    expect_injected(what);

    // The flip, whichever write took it, must show as one tag correction in L's set
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    if (!where[31]) begin
      report($sformatf("%s: INJECT[0] read %0d with the miss held, and no error was logged for %h afterwards",
                       what, inject[0], line));
    end else begin
      logged = 1;
      way    = info[2:0];
      if (info[13:11] != CAUSE_TAG_CORRECTED || where[7:1] != line[12:6])
        report($sformatf("%s: logged cause %0d for set %0d, expected cause %0d for set %0d", what, info[13:11],
                         where[7:1], CAUSE_TAG_CORRECTED, line[12:6]));
      register_write(REG_ERR_POP, 32'h1);
      register_read(REG_ERR_ADDR, where);
      if (where[31])
        report($sformatf("%s: a second error logged (address %h)", what, where));
    end
    for (int k = 0; k < 8; k++) begin
      register_read(REG_CORR_COUNT + 8'(k), count);
      added += count[7:0] - counts[k];
      if (logged && count[7:0] != counts[k] + (k == way ? 1 : 0))
        report($sformatf("%s: correction count of way %0d went from %0d to %0d, logged way %0d", what, k, counts[k],
                         count[7:0], way));
    end
    if (added != 1)
      report($sformatf("%s: correction counts rose by %0d in all, expected 1 for the way of %h", what, added, line));
    expect_fault(2, 1, what);
    empty_log();

    outcome = inject[0] ? "left armed by the cancelled write" : "taken by the cancelled write";
    $display("case cancelled_write_injection: miss of %h, write of %h %0d edges later answered at edge %0d, tag bit %0d %s, %s",
             missing, target, accepted - miss_accepted, port1.results[write_ticket].answered, tag_bit, outcome,
             logged ? $sformatf("logged with cause %0d in way %0d", info[13:11], way) : "nothing logged");
  endtask

  task automatic cancelled_write_injections();
    int tag_bits [4] = '{2, 13, 22, 28};

    for (int offset = 1; offset <= 2; offset++)
      foreach (tag_bits[k])
        cancelled_write_injection(offset, k, tag_bits[k]);
    register_write(REG_CONTROL, CONTROL_RESET);
  endtask

  // Port p's read of clean line X, whose row holds a two-bit error, then its read hit of F and
  // its write hit on clean line L, accepted at three consecutive edges, the write two edges
  // behind X. A one-bit tag injection is armed for L. X fails in E after L's dirty-bit write in
  // D took the flip, so the write is cancelled and its entry restored (plan 6.2). The flip must
  // then show once: a cause 3 entry for L's set, counted once for L's way, or one error lost
  // while the log still holds X's cause 2 entry; or the cancelled write leaves the injection
  // armed for its next pass, which takes it and whose flip the reads of L then find. X's refetch
  // is held until INJECT and X's entry have been read. L's way is learnt beforehand from a
  // one-bit data correction in its half 1, and a line ahead of L in its set keeps L off X's way.
  // Interface 7.5 and plan 6.2 still let a restore granted before any lookup of the entry lose
  // the flip; the case asks for what the defect report says should have come out.
  task automatic restored_write_injection(int variant, int port, int tag_bit, bit [35:0] x_beat, int first,
                                          int second, bit f_ahead);
    bit [35:0]  line_x  = at(24'h5a1e30 + variant, 8'h5e);
    bit [35:0]  line_l  = at(24'h1d47b0 + variant, 8'h2a + 5 * variant);
    bit [35:0]  ahead   = at(24'h1d47c0 + variant, 8'h2a + 5 * variant);
    bit [35:0]  line_f  = f_ahead ? ahead : at(24'h3f0c70 + variant, 8'h19 + variant);
    bit [35:0]  read_x  = line_x | x_beat;
    bit [35:0]  read_f  = line_f | 36'h10;
    bit [35:0]  target  = line_l | 36'h10;
    bit [127:0] data = random_data();
    bit [15:0]  strobe = 16'h3cc3;
    string      what = $sformatf("tag bit %0d of %h armed over a write on port %0d two edges behind the failing read of %h",
                                 tag_bit, line_l, port, read_x);
    string      outcome;
    bit [127:0] value;
    bit [127:0] expected;
    bit [31:0]  inject;
    bit [31:0]  where;
    bit [31:0]  info;
    bit [31:0]  count;
    bit [7:0]   counts [8];
    bit [7:0]   mask;
    bit [7:0]   after;
    bit [29:0]  refetched;
    bit         error;
    bit         logged = 0;
    longint     x_accepted;
    int         tickets [3];
    int         overflow_before;
    int         overflow_held;
    int         lost = 0;
    int         x_way = -1;
    int         l_way;
    int         added = 0;
    int         reads;

    restart();
    register_write(REG_CONTROL, 32'h0000_0000);
    allow_corrected = 1;
    empty_log();

    // two-bit flip in the row of X that its read reads, installed by a read of its other half
    arm_injection(read_x, TARGET_DATA, 1, first, second);
    load('{(line_x | 36'(!x_beat[5]) << 5)});
    expect_injected(what);

    // the line ahead of L, F, then L with a one-bit flip in word 0 of its half 1
    if (f_ahead)
      load('{ahead});
    else
      load('{ahead, line_f});
    arm_injection(line_l | 36'h20, TARGET_DATA, 0, 17, 0);
    load('{line_l | 36'h20});
    expect_injected(what);
    settle(20);
    expect_log(line_l | 36'h20, CAUSE_DATA_CORRECTED, 1, l_way, {what, ", way of L"});
    clear_faults(3'b100);
    settle(20);
    empty_log();

    retire_mask(mask);
    if (mask != 0 || fault_uncorrectable !== 1'b0 || fault_corrected !== 1'b0)
      report($sformatf("%s: retire mask %h, fault_uncorrectable %b, fault_corrected %b before the requests",
                       what, mask, fault_uncorrectable, fault_corrected));
    for (int k = 0; k < 8; k++) begin
      register_read(REG_CORR_COUNT + 8'(k), count);
      counts[k] = count[7:0];
    end
    register_read(REG_ERR_INFO, info);
    overflow_before = info[23:16];

    arm_injection(line_l, TARGET_TAG, 0, tag_bit, 0);
    expect_register(REG_INJECT, 32'h1, 32'h1, {what, ", after arming"});

    // read X, read F, write L at consecutive edges
    reads = memory.reads_seen;
    memory.hold_reads = 1;
    next_edge();
    tickets[0] = push(port, read_x);
    next_edge();
    tickets[1] = push(port, read_f);
    next_edge();
    tickets[2] = push(port, target, 1, data, strobe);
    wait_until_reads(reads + 1, 400, what);
    refetched = memory.last_read_line;
    wait_cycles(40);
    register_read(REG_INJECT, inject);

    // X's entry, with its refetch still held
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    overflow_held = info[23:16];
    if (!where[31] || info[13:11] != CAUSE_DATA_UNCORRECTABLE || where[30:0] != read_x[35:5]) begin
      report($sformatf("%s: with the refetch held the log holds valid %0d, cause %0d, address %h; expected cause %0d for %h (set %0d)",
                       what, where[31], info[13:11], where[30:0], CAUSE_DATA_UNCORRECTABLE, read_x[35:5], line_x[12:6]));
    end else begin
      x_way = info[2:0];
      register_write(REG_ERR_POP, 32'h1);
    end
    if (refetched != line_x[35:6])
      report($sformatf("%s: first read sent to the memory was of %h, expected the refetch of %h", what,
                       {refetched, 6'h0}, line_x));
    memory.hold_reads = 0;

    foreach (tickets[k])
      wait_done(port, tickets[k], 2000, $sformatf("%s, request %0d", what, k));
    if (!answered(port, tickets[0]) || !answered(port, tickets[1]) || !answered(port, tickets[2])) begin
      $display("case restored_write_injection: read of %h answered %0d, read of %h answered %0d, write of %h answered %0d, INJECT[0] %0d with the refetch held",
               read_x, answered(port, tickets[0]), read_f, answered(port, tickets[1]), target,
               answered(port, tickets[2]), inject[0]);
      return;
    end
    x_accepted = accepted_edge(port, tickets[0]);
    if (accepted_edge(port, tickets[1]) - x_accepted != 1 || accepted_edge(port, tickets[2]) - x_accepted != 2)
      report($sformatf("%s: reads of %h and %h and write of %h accepted at edges %0d, %0d and %0d; the case needs three consecutive edges",
                       what, read_x, read_f, target, x_accepted, accepted_edge(port, tickets[1]),
                       accepted_edge(port, tickets[2])));

    // the responses: X from its refetch, F, and the write
    result(port, tickets[0], value, error);
    expected = memory.latest_beat(read_x[35:4]);
    if (error !== 1'b0 || value != expected)
      report($sformatf("%s: read of %h got rsp_error %b and data %h, the memory holds %h; the line was clean",
                       what, read_x, error, value, expected));
    result(port, tickets[1], value, error);
    if (error !== 1'b0)
      report($sformatf("%s: read hit of %h got rsp_error", what, read_f));
    result(port, tickets[2], value, error);
    if (error !== 1'b0)
      report($sformatf("%s: write of %h got rsp_error; the line was clean", what, target));
    settle(20);

    // the written beat, then every beat of the three lines
    read(1 - port, target, value, error);
    if (error !== 1'b0 || ((value ^ data) & byte_mask(strobe)) != 0)
      report($sformatf("%s: read of %h after the write got rsp_error %b and data %h, written %h under strobe %h",
                       what, target, error, value, data, strobe));
    read_back('{line_x, line_f, line_l});
    settle(20);
    expect_injected({what, ", after the reads of L"});

    // The flip, whichever pass of the write took it, must show as one tag correction in L's way
    register_read(REG_ERR_ADDR, where);
    register_read(REG_ERR_INFO, info);
    lost = int'(info[23:16]) - overflow_before;
    if (where[31]) begin
      logged = 1;
      if (info[13:11] != CAUSE_TAG_CORRECTED || where[7:1] != line_l[12:6] || info[2:0] != l_way || info[10:3] == 0)
        report($sformatf("%s: logged cause %0d for set %0d in way %0d, syndrome %h; expected cause %0d for set %0d in way %0d",
                         what, info[13:11], where[7:1], info[2:0], info[10:3], CAUSE_TAG_CORRECTED, line_l[12:6], l_way));
      register_write(REG_ERR_POP, 32'h1);
      register_read(REG_ERR_ADDR, where);
      register_read(REG_ERR_INFO, info);
      if (where[31])
        report($sformatf("%s: a further error logged, cause %0d for address %h", what, info[13:11], where[30:0]));
    end
    if (!logged && lost == 0)
      report($sformatf("%s: INJECT[0] read %0d with the refetch of %h held, and afterwards no cause %0d entry for set %0d was logged and no error was lost (overflow %0d): the flip was neither logged nor counted",
                       what, inject[0], line_x, CAUSE_TAG_CORRECTED, line_l[12:6], info[23:16]));
    else if (int'(logged) + lost != 1)
      report($sformatf("%s: flip shown %0d times, %0d logged and %0d lost (overflow %0d while X's entry was held, %0d at the end), expected once",
                       what, int'(logged) + lost, logged, lost, overflow_held, info[23:16]));
    for (int k = 0; k < 8; k++) begin
      register_read(REG_CORR_COUNT + 8'(k), count);
      added += int'(count[7:0]) - int'(counts[k]);
      if (count[7:0] != counts[k] + (k == l_way ? 1 : 0))
        report($sformatf("%s: correction count of way %0d went from %0d to %0d, expected +%0d (L in way %0d)", what, k,
                         counts[k], count[7:0], k == l_way ? 1 : 0, l_way));
    end
    if (added != 1)
      report($sformatf("%s: correction counts rose by %0d in all, expected 1 for way %0d of %h", what, added, l_way, line_l));
    expect_fault(2, 1, what);
    expect_fault(1, 0, what);

    // X's way retired, L's kept
    retire_mask(after);
    if (x_way >= 0 && after != (mask | (8'h1 << x_way)))
      report($sformatf("%s: retire mask %h, was %h; expected way %0d of %h retired and way %0d of %h kept", what, after,
                       mask, x_way, line_x, l_way, line_l));
    empty_log();

    outcome = inject[0] ? "left armed by the cancelled write" : "taken by the cancelled write";
    $display("case restored_write_injection: port %0d, read of %h at edge %0d, write of %h answered at edge %0d, tag bit %0d %s, X in way %0d, L in way %0d, %0d corrections, %s, %0d lost",
             port, read_x, x_accepted, target, port == 0 ? port0.results[tickets[2]].answered : port1.results[tickets[2]].answered,
             tag_bit, outcome, x_way, l_way, added, logged ? "logged" : "not logged", lost);
  endtask

  // X's two-bit error in the beat that its read reads: word 0, word 2, word 1 and word 3 of its row.
  // In the third variant F is the line ahead of L, so F's lookup reads L's set before the restore.
  task automatic restored_write_injections();
    restored_write_injection(0, 1, 2, 36'h00, 3, 40, 0);
    restored_write_injection(1, 0, 13, 36'h30, 130, 190, 0);
    restored_write_injection(2, 1, 22, 36'h00, 70, 100, 1);
    restored_write_injection(3, 0, 28, 36'h20, 70, 100, 0);
    register_write(REG_CONTROL, CONTROL_RESET);
  endtask

  task automatic run_hazards();
    string scenario = "all";

    void'($value$plusargs("case=%s", scenario));
    power_up();
    if (scenario inside {"all", "write_response"}) begin
      writeback_with_read(0, "write response with the refill read");
      writeback_with_read(1, "write response before the refill read");
    end
    if (scenario inside {"all", "clean_write"})
      clean_write_error();
    if (scenario inside {"all", "one_way"})
      one_way_left();
    if (scenario inside {"all", "reset_phase"}) begin
      reset_at_first_beat();
      reset_at_last_response();
      ring_reset_after_commands();
    end
    if (scenario inside {"all", "tag_drop"})
      tag_flip_at_drop();
    if (scenario inside {"all", "queue_full_write"}) begin
      for (int offset = 2; offset <= 6; offset++)
        queue_full_write(offset);
      scrub_check_at_write(224);
      scrub_check_at_write(240);
    end
    if (scenario inside {"all", "handover"})
      handover_cases();
    if (scenario inside {"all", "scrub_tags_busy"}) begin
      scrub_tags_busy(4);
      scrub_tags_busy(0);
    end
    if (scenario inside {"all", "cancelled_write"})
      cancelled_writes();
    if (scenario inside {"all", "scrub_idle_slots"})
      scrub_idle_slots();
    if (scenario inside {"all", "clean_write_tag_flip"})
      clean_write_tag_flips();
    if (scenario inside {"all", "restore_loop"})
      restore_loops();
    if (scenario inside {"all", "cancelled_write_injection"})
      cancelled_write_injections();
    if (scenario inside {"all", "restored_write_injection"})
      restored_write_injections();
  endtask
