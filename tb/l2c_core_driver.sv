// ==============================================================
//  l2c_core_driver.sv  Request driver for one core port
// ==============================================================

module l2c_core_driver (
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [35:0]  req_addr,
  output logic         req_write,
  output logic [127:0] req_wdata,
  output logic [15:0]  req_wstrb,
  output logic [7:0]   req_id,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_rdata,
  input  logic [7:0]   rsp_id,
  input  logic         rsp_write,
  input  logic         rsp_error
);

  // --------------------------------------------------------------
  //  Settings
  // --------------------------------------------------------------

  int unsigned valid_rate = 100;
  int unsigned ready_rate = 100;

  // --------------------------------------------------------------
  //  Requests
  // --------------------------------------------------------------

  typedef struct {
    bit [35:0]  addr;
    bit         write;
    bit [127:0] wdata;
    bit [15:0]  wstrb;
    bit [7:0]   id;
    int         ticket;
  } request_t;

  typedef struct {
    bit [127:0] rdata;
    bit         error;
    bit         dropped;
    longint     accepted;
    longint     answered;
  } result_t;

  request_t waiting[$];
  request_t presented;
  bit       presenting;
  request_t accepted [bit [7:0]];
  result_t  results  [int];
  bit       busy     [256];
  int       next_ticket;
  bit [7:0] next_id;
  longint   cycle;
  longint   accept_cycle [int];
  int       accepted_count;
  int       answered_count;

  function automatic int push(bit [35:0] addr, bit write, bit [127:0] wdata, bit [15:0] wstrb);
    request_t entry;
    entry.addr   = addr;
    entry.write  = write;
    entry.wdata  = write ? wdata : {$urandom(), $urandom(), $urandom(), $urandom()};
    entry.wstrb  = write ? wstrb : 16'($urandom());
    entry.ticket = next_ticket++;
    waiting.push_back(entry);
    return entry.ticket;
  endfunction

  task automatic finish(int ticket, output bit [127:0] rdata, output bit error);
    wait (results.exists(ticket));
    rdata = results[ticket].rdata;
    error = results[ticket].error;
  endtask

  task automatic read(bit [35:0] addr, output bit [127:0] rdata, output bit error);
    int ticket = push(addr, 0, 0, 0);
    finish(ticket, rdata, error);
  endtask

  task automatic write(bit [35:0] addr, bit [127:0] wdata, bit [15:0] wstrb, output bit error);
    bit [127:0] unused;
    int ticket = push(addr, 1, wdata, wstrb);
    finish(ticket, unused, error);
  endtask

  function automatic bit done(int ticket);
    return results.exists(ticket);
  endfunction

  function automatic bit was_accepted(int ticket);
    return accept_cycle.exists(ticket) || results.exists(ticket);
  endfunction

  function automatic longint accepted_at(int ticket);
    if (accept_cycle.exists(ticket))
      return accept_cycle[ticket];
    if (results.exists(ticket))
      return results[ticket].accepted;
    return -1;
  endfunction

  function automatic int latency(int ticket);
    if (!results.exists(ticket) || results[ticket].dropped)
      return -1;
    return int'(results[ticket].answered - results[ticket].accepted);
  endfunction

  function automatic int pending();
    return waiting.size() + int'(presenting) + accepted.size();
  endfunction

  function automatic int queued();
    return waiting.size() + int'(presenting);
  endfunction

  // Requests in flight at a reset get no response
  function automatic void flush();
    result_t lost;
    lost.dropped = 1;
    foreach (accepted[id]) begin
      results[accepted[id].ticket] = lost;
      accept_cycle.delete(accepted[id].ticket);
      busy[id] = 0;
    end
    accepted.delete();
  endfunction

  // A reset of both domains also drops what the slice has not taken
  function automatic void discard();
    result_t lost;
    lost.dropped = 1;
    flush();
    foreach (waiting[i])
      results[waiting[i].ticket] = lost;
    if (presenting) begin
      results[presented.ticket] = lost;
      busy[presented.id] = 0;
    end
    waiting.delete();
    presenting = 0;
  endfunction

  // A request that touches the same beat as one of this port's, where either writes the other's bytes
  function automatic bit overlaps(bit [35:0] addr, bit write, bit [15:0] wstrb, bit writes_only);
    request_t all[$];
    bit [15:0] mine;
    bit [15:0] theirs;
    all = waiting;
    if (presenting)
      all.push_back(presented);
    foreach (accepted[id])
      all.push_back(accepted[id]);
    mine = write ? wstrb : 16'hffff;
    foreach (all[i]) begin
      if (all[i].addr[35:4] != addr[35:4] || !(write || all[i].write))
        continue;
      if (writes_only && !(write && all[i].write))
        continue;
      theirs = all[i].write ? all[i].wstrb : 16'hffff;
      if ((mine & theirs) != 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit line_busy(bit [35:0] addr);
    if (presenting && presented.addr[35:6] == addr[35:6])
      return 1;
    foreach (waiting[i])
      if (waiting[i].addr[35:6] == addr[35:6])
        return 1;
    foreach (accepted[id])
      if (accepted[id].addr[35:6] == addr[35:6])
        return 1;
    return 0;
  endfunction

  function automatic bit take_id(output bit [7:0] id);
    for (int k = 0; k < 256; k++) begin
      id = next_id + 8'(k);
      if (!busy[id]) begin
        busy[id] = 1;
        next_id  = id + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  // --------------------------------------------------------------
  //  Cycle
  // --------------------------------------------------------------

  initial begin
    req_valid = 0;
    rsp_ready = 0;
    req_addr  = 0;
    req_write = 0;
    req_wdata = 0;
    req_wstrb = 0;
    req_id    = 0;
  end

  always @(posedge clk) begin
    bit [7:0] id;
    cycle++;

    if (req_valid && req_ready === 1'b1) begin
      accepted[presented.id] = presented;
      accept_cycle[presented.ticket] = cycle;
      accepted_count++;
      presenting = 0;
    end

    if (rsp_valid === 1'b1 && rsp_ready && accepted.exists(rsp_id)) begin
      result_t outcome;
      outcome.rdata    = rsp_rdata;
      outcome.error    = rsp_error;
      outcome.dropped  = 0;
      outcome.accepted = accept_cycle[accepted[rsp_id].ticket];
      outcome.answered = cycle;
      results[accepted[rsp_id].ticket] = outcome;
      accept_cycle.delete(accepted[rsp_id].ticket);
      accepted.delete(rsp_id);
      busy[rsp_id] = 0;
      answered_count++;
    end

    if (!presenting && waiting.size() > 0 && $urandom_range(99) < valid_rate && take_id(id)) begin
      presented    = waiting.pop_front();
      presented.id = id;
      presenting   = 1;
    end

    req_valid <= presenting;
    if (presenting) begin
      req_addr  <= presented.addr;
      req_write <= presented.write;
      req_wdata <= presented.wdata;
      req_wstrb <= presented.wstrb;
      req_id    <= presented.id;
    end else begin
      req_addr  <= 36'({$urandom(), $urandom()});
      req_write <= 1'($urandom());
      req_wdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
      req_wstrb <= 16'($urandom());
      req_id    <= 8'($urandom());
    end
    rsp_ready <= ($urandom_range(99) < ready_rate);
  end

endmodule
