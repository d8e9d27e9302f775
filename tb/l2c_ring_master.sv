// ==============================================================
//  l2c_ring_master.sv  Register ring packet master and monitor
// ==============================================================

module l2c_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  output logic       ring_in_start,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  output logic       ring_out_ready,
  input  logic       ring_out_start,
  input  logic [7:0] ring_out_data
);

  // --------------------------------------------------------------
  //  Settings
  // --------------------------------------------------------------

  int unsigned valid_rate = 100;
  int unsigned ready_rate = 100;
  int unsigned timeout    = 400;

  // --------------------------------------------------------------
  //  Packets
  // --------------------------------------------------------------

  typedef bit [55:0] packet_t;

  localparam bit [7:0] READ         = 8'h01;
  localparam bit [7:0] WRITE        = 8'h02;
  localparam bit [7:0] ANSWER       = 8'h80;
  localparam bit [7:0] NOT_DONE     = 8'h40;

  bit [8:0] sending[$];
  packet_t  received[$];
  int       arrival[$];
  bit [7:0] gathered[$];
  bit [31:0] cut[$];
  bit       allow_cut;
  longint   start_cycles[$];
  int       found_index;
  int       errors;
  longint   cycle;
  int       sent_packets;
  int       received_packets;

  function automatic packet_t pack(bit [7:0] header, bit [7:0] opcode, bit [7:0] address, bit [31:0] data);
    return {data, address, opcode, header};
  endfunction

  function automatic bit [7:0] byte_of(packet_t packet, int index);
    return packet[8*index +: 8];
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ring: %s", $realtime, text);
  endfunction

  function automatic void send(packet_t packet);
    for (int k = 0; k < 7; k++)
      sending.push_back({k == 0, byte_of(packet, k)});
  endfunction

  function automatic void send_bytes(bit [8:0] bytes[]);
    foreach (bytes[i])
      sending.push_back(bytes[i]);
  endfunction

  function automatic longint first_start_after(longint moment);
    foreach (start_cycles[i])
      if (start_cycles[i] > moment)
        return start_cycles[i];
    return moment + 1000000;
  endfunction

  function automatic bit idle();
    return sending.size() == 0 && !ring_in_valid;
  endfunction

  // Oldest received packet that matches under the mask, removed from the queue
  task automatic expect_packet(packet_t packet, packet_t mask, output packet_t found, output bit seen);
    int waited = 0;
    seen = 0;
    while (!seen && waited < timeout) begin
      foreach (received[i])
        if (((received[i] ^ packet) & mask) == 0) begin
          found       = received[i];
          found_index = arrival[i];
          received.delete(i);
          arrival.delete(i);
          seen = 1;
          break;
        end
      if (!seen) begin
        @(posedge ring_clk);
        waited++;
      end
    end
  endtask

  task automatic access(bit [7:0] opcode, bit [7:0] address, bit [31:0] data,
                        output bit [31:0] answer, output bit refused);
    packet_t found;
    bit      seen;
    send(pack(8'h00, opcode, address, data));
    expect_packet(pack(ANSWER, ANSWER | opcode, address, 0), {32'h0, 8'hff, 8'hbf, 8'hff}, found, seen);
    if (!seen) begin
      report($sformatf("no response to opcode %02h at register %02h", opcode, address));
      answer  = 0;
      refused = 1;
      return;
    end
    answer  = found[55:24];
    refused = found[14];
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data, output bit refused);
    access(READ, address, 0, data, refused);
    if (refused && data != 0)
      report($sformatf("refused read of %02h returns data %h", address, data));
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data, output bit refused);
    bit [31:0] echo;
    access(WRITE, address, data, echo, refused);
    if (!refused && echo != data)
      report($sformatf("write response of %02h echoes %h, written %h", address, echo, data));
  endtask

  // --------------------------------------------------------------
  //  Cycle
  // --------------------------------------------------------------

  initial begin
    ring_in_valid  = 0;
    ring_in_start  = 0;
    ring_in_data   = 0;
    ring_out_ready = 0;
  end

  // The assertion of ring_rst_n as the slice's synchroniser passes it: the slice is in reset
  // while bit 1 is 0, and leaves it one edge after bit 1 rises. ring_out holds an arbitrary
  // state until the slice has first taken the reset, so no byte is taken before.
  bit [1:0] reset_sync = 2'b11;
  bit       powered;

  always @(posedge ring_clk) begin
    reset_sync <= {reset_sync[0], ring_rst_n};
    if (!reset_sync[1])
      powered <= 1;
  end

  always @(posedge ring_clk) begin
    bit taken;
    cycle++;

    // output stream
    if (ring_out_valid === 1'b1 && ring_out_ready && powered) begin
      if ($isunknown({ring_out_start, ring_out_data}))
        report("ring_out byte is unknown");
      if (ring_out_start && gathered.size() != 0 && allow_cut) begin
        bit [31:0] piece = 0;
        foreach (gathered[k])
          if (k < 4)
            piece[8*k +: 8] = gathered[k];
        cut.push_back(piece);
      end else if (ring_out_start != (gathered.size() == 0))
        report($sformatf("ring_out_start %0d on byte %0d of a packet", ring_out_start, gathered.size()));
      if (ring_out_start)
        gathered.delete();
      gathered.push_back(ring_out_data);
      if (gathered.size() == 7) begin
        packet_t packet;
        for (int k = 0; k < 7; k++)
          packet[8*k +: 8] = gathered[k];
        received.push_back(packet);
        arrival.push_back(received_packets);
        received_packets++;
        gathered.delete();
      end
    end
    if (!reset_sync[1]) begin
      if (ring_in_ready !== 1'b0)
        report("ring_in_ready is not 0 after the slice took ring_rst_n");
      if (ring_out_valid !== 1'b0)
        report("ring_out_valid is not 0 after the slice took ring_rst_n");
    end
    ring_out_ready <= ($urandom_range(99) < ready_rate);

    // input stream
    taken = ring_in_valid && ring_in_ready === 1'b1;
    if (taken) begin
      if (!reset_sync[1])
        report("ring byte accepted after the slice took ring_rst_n");
      if (ring_in_start) begin
        sent_packets++;
        start_cycles.push_back(cycle);
      end
      void'(sending.pop_front());
    end
    if (sending.size() > 0 && (ring_in_valid && !taken || $urandom_range(99) < valid_rate)) begin
      ring_in_valid <= 1;
      ring_in_start <= sending[0][8];
      ring_in_data  <= sending[0][7:0];
    end else begin
      ring_in_valid <= 0;
      ring_in_start <= 1'($urandom());
      ring_in_data  <= 8'($urandom());
    end
  end

endmodule
