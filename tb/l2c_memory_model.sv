// ==============================================================
//  l2c_memory_model.sv  Memory behind the slice memory port
// ==============================================================

module l2c_memory_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [35:0]  mem_req_addr,
  input  logic         mem_req_write,
  input  logic [127:0] mem_req_wdata,
  input  logic         mem_req_last,
  input  logic         mem_req_poison,
  input  logic [2:0]   mem_req_id,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [127:0] mem_rsp_rdata,
  output logic [2:0]   mem_rsp_id,
  output logic         mem_rsp_last,
  output logic         mem_rsp_error
);

  // --------------------------------------------------------------
  //  Settings
  // --------------------------------------------------------------

  int unsigned latency_min     = 8;
  int unsigned latency_max     = 8;
  int unsigned req_ready_rate  = 100;
  int unsigned rsp_valid_rate  = 100;
  bit          reorder         = 0;
  bit          interleave      = 0;
  bit          hold_reads      = 0;
  bit          hold_writes     = 0;
  bit          hold_one_write  = 0;
  bit [29:0]   held_line;
  int unsigned burst_deadline  = 64;
  int unsigned read_limit      = 1;
  bit          close_after_burst = 0;
  bit          sample_ahead    = 0;

  // --------------------------------------------------------------
  //  Store and transactions
  // --------------------------------------------------------------

  typedef struct {
    bit           write;
    bit [29:0]    line;
    bit [2:0]     id;
    int           generation;
    longint       due;
    bit [511:0]   data;
    bit           poison;
    int           error_beat;
    longint       accepted;
  } transaction_t;

  bit [511:0]   store    [bit [29:0]];
  bit           poisoned [bit [29:0]];
  int           written  [bit [29:0]];
  bit           written_poison [bit [29:0]];
  transaction_t outstanding[$];

  int           generation;
  bit           epoch;
  bit           started = 1'b0;  // set by the first reset of both domains: nothing is judged before it
  longint       cycle;
  int           errors;

  // Error injection on one chosen read or the next write response
  bit           write_error_armed;
  bit           error_armed;
  bit [29:0]    error_line;
  int           error_beat;

  // Write-back burst being collected
  bit           burst_active;
  bit [29:0]    burst_line;
  bit [2:0]     burst_id;
  bit           burst_poison;
  int           burst_beats;
  int           burst_generation;
  bit [511:0]   burst_data;
  longint       burst_limit;

  // Responses being delivered, and the one on the port
  transaction_t active[$];
  int           active_beat[$];
  int           shown;

  // Counters for the tests
  int           reads_seen;
  int           writebacks_seen;
  int           poison_writebacks;
  int           old_responses_dropped;
  longint       error_delivered;
  bit [29:0]    last_writeback_line;
  bit [29:0]    last_read_line;
  event         burst_started;
  event         read_accepted;
  longint       burst_ended_at;
  longint       read_taken_at;
  longint       write_answered_at;

  // --------------------------------------------------------------
  //  Inputs as a register samples them
  // --------------------------------------------------------------

  // With sample_ahead, a handshake input that moved less than a setup time before the edge is
  // taken at its earlier value, as a register whose setup window the change fell into may take it
  localparam realtime SETUP_NS = 0.02;

  wire  [1:0]   watched = {mem_rsp_ready, mem_req_valid};
  logic [1:0]   watched_now;
  logic [1:0]   watched_before;
  realtime      watched_moved [2] = '{-1.0, -1.0};

  always @(watched) begin
    for (int k = 0; k < 2; k++)
      if (watched[k] !== watched_now[k]) begin
        watched_before[k] = watched_now[k];
        watched_moved[k]  = $realtime;
      end
    watched_now = watched;
  end

  function automatic logic seen(int index);
    if (sample_ahead && watched_moved[index] >= 0 && $realtime - watched_moved[index] < SETUP_NS)
      return watched_before[index];
    return watched[index];
  endfunction

  // --------------------------------------------------------------
  //  Contents
  // --------------------------------------------------------------

  function automatic bit [127:0] initial_beat(bit [31:0] beat_address);
    bit [127:0] value;
    bit [31:0]  mix;
    mix = beat_address ^ 32'h5bd1_e995;
    for (int k = 0; k < 4; k++) begin
      mix = mix * 32'h9e37_79b1 + 32'h7f4a_7c15 + k;
      mix = mix ^ (mix >> 15);
      value[32*k +: 32] = mix;
    end
    return value;
  endfunction

  function automatic bit [511:0] committed_line(bit [29:0] line);
    bit [511:0] value;
    if (store.exists(line))
      return store[line];
    for (int b = 0; b < 4; b++)
      value[128*b +: 128] = initial_beat({line, b[1:0]});
    return value;
  endfunction

  // Committed data, overlaid by a write-back that still awaits its response
  function automatic bit [511:0] latest_line(bit [29:0] line);
    bit [511:0] value;
    value = committed_line(line);
    foreach (outstanding[i])
      if (outstanding[i].write && outstanding[i].line == line)
        value = outstanding[i].data;
    foreach (active[i])
      if (active[i].write && active[i].line == line)
        value = active[i].data;
    return value;
  endfunction

  function automatic bit [127:0] latest_beat(bit [31:0] beat_address);
    bit [511:0] value;
    value = latest_line(beat_address[31:2]);
    return value[128*beat_address[1:0] +: 128];
  endfunction

  function automatic bit latest_poisoned(bit [29:0] line);
    foreach (outstanding[i])
      if (outstanding[i].write && outstanding[i].line == line)
        return outstanding[i].poison;
    foreach (active[i])
      if (active[i].write && active[i].line == line)
        return active[i].poison;
    return poisoned.exists(line);
  endfunction

  // --------------------------------------------------------------
  //  Controls
  // --------------------------------------------------------------

  function automatic void inject_error(bit [35:0] address, int which_beat);
    error_armed = 1;
    error_line  = address[35:6];
    error_beat  = which_beat;
  endfunction

  // Requests accepted from here on belong to a new reset generation
  function automatic void clk_reset();
    generation++;
    if (burst_active)
      burst_limit = cycle + burst_deadline;
  endfunction

  function automatic void clk_release();
    epoch = !epoch;
  endfunction

  // Both resets clear the memory-port state, so nothing old is awaited
  function automatic void full_reset();
    started = 1;
    generation++;
    epoch = 0;
    outstanding.delete();
    active.delete();
    active_beat.delete();
    shown        = -1;
    burst_active = 0;
    error_armed  = 0;
  endfunction

  function automatic int failing_reads();
    int count = 0;
    foreach (outstanding[i])
      if (!outstanding[i].write && outstanding[i].error_beat >= 0)
        count++;
    foreach (active[i])
      if (!active[i].write && active[i].error_beat >= 0)
        count++;
    return count;
  endfunction

  function automatic int written_back(bit [29:0] line);
    return written.exists(line) ? written[line] : 0;
  endfunction

  function automatic int count_reads();
    int count = 0;
    foreach (outstanding[i])
      if (!outstanding[i].write)
        count++;
    foreach (active[i])
      if (!active[i].write)
        count++;
    return count;
  endfunction

  function automatic int count_old();
    int count = 0;
    foreach (outstanding[i])
      if (outstanding[i].generation != generation)
        count++;
    foreach (active[i])
      if (active[i].generation != generation)
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return outstanding.size() == 0 && !burst_active && active.size() == 0;
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t memory: %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------
  //  Request checks
  // --------------------------------------------------------------

  function automatic void check_epoch(bit [2:0] id);
    if (id[2] != epoch)
      report($sformatf("request id %0d has epoch %0d, expected %0d", id, id[2], epoch));
  endfunction

  function automatic void accept_read();
    transaction_t entry;
    bit [29:0]    line = mem_req_addr[35:6];
    if (!reset_sync[1])
      report("read request accepted after the slice took rst_n");
    if (mem_req_addr[5:0] != 0)
      report($sformatf("read address %h is not line aligned", mem_req_addr));
    if (!mem_req_last)
      report("read request without mem_req_last");
    if (mem_req_poison)
      report("read request with mem_req_poison");
    if (mem_req_wdata != 0)
      report("read request with mem_req_wdata not 0");
    if (mem_req_id[1:0] >= 2'(read_limit))
      report($sformatf("read request uses entry %0d of %0d", mem_req_id[1:0], read_limit));
    if (burst_active && burst_line == line)
      report($sformatf("read of line %h during its own write-back burst", line));
    if (count_old() != 0)
      report($sformatf("new read of %h sent while %0d old responses are still due", {line, 6'd0}, count_old()));
    foreach (outstanding[i]) begin
      if (!outstanding[i].write && outstanding[i].id == mem_req_id)
        report($sformatf("read id %0d reused before its response", mem_req_id));
      if (outstanding[i].write && outstanding[i].line == line)
        report($sformatf("read of line %h while its write-back awaits the response", {line, 6'd0}));
    end
    foreach (active[i]) begin
      if (!active[i].write && active[i].id == mem_req_id)
        report($sformatf("read id %0d reused before its last beat", mem_req_id));
      if (active[i].write && active[i].line == line)
        report($sformatf("read of line %h while its write-back awaits the response", {line, 6'd0}));
    end
    if (burst_active && burst_generation != generation)
      report("new read sent while an old write-back burst is unfinished");
    check_epoch(mem_req_id);
    entry.write      = 0;
    entry.line       = line;
    entry.id         = mem_req_id;
    entry.generation = generation;
    entry.due        = cycle + latency_min + $urandom_range(latency_max - latency_min);
    entry.accepted   = cycle;
    entry.error_beat = -1;
    if (error_armed && error_line == line) begin
      entry.error_beat = error_beat;
      error_armed      = 0;
    end
    outstanding.push_back(entry);
    if (count_reads() > read_limit)
      report($sformatf("%0d reads outstanding", count_reads()));
    reads_seen++;
    last_read_line = line;
    read_taken_at  = cycle;
    -> read_accepted;
  endfunction

  function automatic void accept_write_beat();
    transaction_t entry;
    bit [29:0]    line = mem_req_addr[35:6];
    if (!burst_active) begin
      if (!reset_sync[1])
        report("write-back burst started after the slice took rst_n");
      if (mem_req_addr[5:0] != 0)
        report($sformatf("write-back address %h is not line aligned", mem_req_addr));
      if (mem_req_id[1:0] != 2'd3)
        report($sformatf("write-back with id %0d", mem_req_id));
      if (count_old() != 0)
        report($sformatf("write-back of %h started while %0d old responses are still due", {line, 6'd0}, count_old()));
      foreach (outstanding[i])
        if (outstanding[i].write)
          report("second write-back sent before the first one's response");
      foreach (active[i])
        if (active[i].write)
          report("second write-back sent before the first one's response");
      check_epoch(mem_req_id);
      burst_active     = 1;
      burst_line       = line;
      burst_id         = mem_req_id;
      burst_poison     = mem_req_poison;
      burst_beats      = 0;
      burst_generation = generation;
      burst_limit      = 0;
      -> burst_started;
    end else begin
      if (line != burst_line)
        report($sformatf("write-back beat %0d address %h differs from %h", burst_beats, mem_req_addr, {burst_line, 6'd0}));
      if (mem_req_id != burst_id)
        report($sformatf("write-back beat %0d id %0d differs from %0d", burst_beats, mem_req_id, burst_id));
      if (mem_req_poison != burst_poison)
        report($sformatf("write-back beat %0d poison %0d differs from the first beat", burst_beats, mem_req_poison));
    end
    if (mem_req_last != (burst_beats == 3))
      report($sformatf("write-back beat %0d has mem_req_last %0d", burst_beats, mem_req_last));
    burst_data[128*burst_beats +: 128] = mem_req_wdata;
    burst_beats++;
    if (burst_beats == 4 || mem_req_last) begin
      entry.write      = 1;
      entry.line       = burst_line;
      entry.id         = burst_id;
      entry.generation = burst_generation;
      entry.due        = cycle + latency_min + $urandom_range(latency_max - latency_min);
      entry.data       = burst_data;
      entry.poison     = burst_poison;
      entry.error_beat = -1;
      entry.accepted   = cycle;
      outstanding.push_back(entry);
      burst_active = 0;
      writebacks_seen++;
      written[burst_line] = written.exists(burst_line) ? written[burst_line] + 1 : 1;
      written_poison[burst_line] = burst_poison;
      if (burst_poison)
        poison_writebacks++;
      last_writeback_line = burst_line;
      burst_ended_at      = cycle;
      if (close_after_burst)
        req_ready_rate = 0;
    end
  endfunction

  // --------------------------------------------------------------
  //  Responses
  // --------------------------------------------------------------

  function automatic int pick();
    int choices[$];
    foreach (outstanding[i]) begin
      if (outstanding[i].due > cycle)
        continue;
      if (outstanding[i].write ? hold_writes || hold_one_write && outstanding[i].line == held_line : hold_reads)
        continue;
      choices.push_back(i);
      if (!reorder)
        break;
    end
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic void drive_beat(int index);
    transaction_t entry = active[index];
    int           number = active_beat[index];
    bit           old = entry.generation != generation;
    bit [127:0]   data;
    shown = index;
    if (entry.write) begin
      mem_rsp_rdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
      mem_rsp_last  <= 1;
      mem_rsp_error <= entry.error_beat >= 0;
    end else begin
      data = entry.data[128*number +: 128];
      if (old)
        data = ~data ^ {4{32'h0f1e_2d3c}};
      mem_rsp_rdata <= data;
      mem_rsp_last  <= (number == 3);
      mem_rsp_error <= !old && (entry.error_beat == number || entry.error_beat == 4);
    end
    mem_rsp_id    <= entry.id;
    mem_rsp_valid <= 1;
  endfunction

  // Read data is taken when its first beat goes out
  function automatic int start_response(int index);
    transaction_t entry = outstanding[index];
    outstanding.delete(index);
    if (!entry.write) begin
      entry.data = committed_line(entry.line);
      if (poisoned.exists(entry.line))
        entry.error_beat = 4;
    end else if (write_error_armed && entry.generation == generation) begin
      entry.error_beat  = 0;
      write_error_armed = 0;
    end
    active.push_back(entry);
    active_beat.push_back(0);
    return active.size() - 1;
  endfunction

  // A write-back counts as done when its response is sent
  function automatic void finish_beat(int index);
    transaction_t entry = active[index];
    if (!entry.write && active_beat[index] < 3) begin
      active_beat[index]++;
      return;
    end
    if (entry.write) begin
      write_answered_at = cycle;
      store[entry.line] = entry.data;
      if (entry.poison)
        poisoned[entry.line] = 1;
      else
        poisoned.delete(entry.line);
    end
    if (entry.generation != generation)
      old_responses_dropped++;
    if (!entry.write && entry.error_beat >= 0)
      error_delivered = cycle;
    active.delete(index);
    active_beat.delete(index);
  endfunction

  // --------------------------------------------------------------
  //  Cycle
  // --------------------------------------------------------------

  initial begin
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_rdata = 0;
    mem_rsp_id    = 0;
    mem_rsp_last  = 0;
    mem_rsp_error = 0;
  end

  initial shown = -1;

  // The assertion of rst_n as the slice's synchroniser passes it: the slice is in reset while bit
  // 1 is 0, and leaves it one edge after bit 1 rises
  bit [1:0] reset_sync = 2'b11;

  always @(posedge clk)
    reset_sync <= {reset_sync[0], rst_n};

  always @(posedge clk) begin
    int   index;
    logic valid_in;
    logic ready_in;
    cycle++;
    valid_in = seen(0);
    ready_in = seen(1);

    // Before the first reset of both domains the slice's state is arbitrary: take no request and judge nothing
    if (!started) begin
      mem_req_ready <= 0;
    end else begin

    // request side
    if (mem_req_ready && valid_in === 1'b1) begin
      if ($isunknown({mem_req_addr, mem_req_write, mem_req_last, mem_req_poison, mem_req_id}))
        report("memory request fields are unknown");
      else if (mem_req_write)
        accept_write_beat();
      else if (burst_active)
        report("read request inside a write-back burst");
      else
        accept_read();
    end
    if (!reset_sync[1] && valid_in === 1'b1 && !burst_active && !mem_req_write)
      report("mem_req_valid raised for a read after the slice took rst_n");
    if (burst_active && burst_limit != 0 && cycle > burst_limit) begin
      report($sformatf("write-back burst of %h stopped after %0d beats across a reset", {burst_line, 6'd0}, burst_beats));
      burst_limit = 0;
    end
    if (burst_active && valid_in !== 1'b1) begin
      report($sformatf("mem_req_valid fell inside the write-back burst of %h after %0d beats", {burst_line, 6'd0}, burst_beats));
      burst_active = 0;
    end
    if (mem_req_valid === 1'bx && rst_n)
      report("mem_req_valid is unknown");
    mem_req_ready <= ($urandom_range(99) < req_ready_rate);

    // response side
    if (mem_rsp_valid && ready_in === 1'b1) begin
      mem_rsp_valid <= 0;
      finish_beat(shown);
      shown = -1;
    end
    if (shown < 0 && $urandom_range(99) < rsp_valid_rate) begin
      index = -1;
      if (active.size() > 0 && (interleave ? $urandom_range(1) == 0 : 1))
        index = interleave ? $urandom_range(active.size() - 1) : 0;
      if (index < 0) begin
        index = pick();
        if (index >= 0)
          index = start_response(index);
        else if (active.size() > 0)
          index = $urandom_range(active.size() - 1);
      end
      if (index >= 0)
        drive_beat(index);
    end
    end
  end

endmodule
