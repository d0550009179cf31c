// Testbench AXI4-Lite master on the forwarded register clock.
`timescale 1ns/1ps

module cpr_axil_master (
  input  logic        clock,
  input  logic        in_reset,              // register-domain reset asserted at the port
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // The slave samples on the rising edge of clock. Requests change shortly
  // after it, and the slave's outputs are read at the falling edge, where
  // they are settled in zero-delay and gate-level simulation alike.
  localparam realtime DRIVE_DELAY = 100ps;

  int errors;
  string first_error;
  int edge_count;                            // rising edges of clock
  bit checking;                              // protocol checks on
  int response_delay;                        // cycles before bready or rready rises
  int last_write_edge;                       // edge of the last write handshake
  int last_read_edge;                        // edge of the last read handshake
  bit write_cancelled;                       // the last write's response was cut by reg_rst_n
  bit read_cancelled;

  bit write_open;                            // handshake done, response not yet taken
  bit read_open;
  bit write_taken;
  bit write_answered;
  bit read_taken;
  bit read_answered;
  bit ready_seen;
  bit read_ready_seen;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  bit bvalid_seen;
  bit rvalid_seen;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    errors = 0;
    first_error = "";
    edge_count = 0;
    checking = 1'b0;
    response_delay = 0;
    last_write_edge = 0;
    last_read_edge = 0;
    write_cancelled = 1'b0;
    read_cancelled = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    write_taken = 1'b0;
    write_answered = 1'b0;
    read_taken = 1'b0;
    read_answered = 1'b0;
    ready_seen = 1'b0;
    read_ready_seen = 1'b0;
    held_bresp = '0;
    held_rdata = '0;
    held_rresp = '0;
    bvalid_seen = 1'b0;
    rvalid_seen = 1'b0;
  end

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("BENCH FAIL axil: %s at reg_clk_out edge %0d", message, edge_count);
  endfunction

  always @(posedge clock)
    edge_count++;

  // PROTOCOL MONITOR
  always @(negedge clock) begin
    if (write_answered)
      write_open = 1'b0;
    if (write_taken)
      write_open = 1'b1;
    if (read_answered)
      read_open = 1'b0;
    if (read_taken)
      read_open = 1'b1;
    if (checking) begin
      if (in_reset && (awready || wready || arready || bvalid || rvalid))
        fail($sformatf("ready or response while reg_rst_n is asserted (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       awready, wready, arready, bvalid, rvalid));
      if (awready !== wready)
        fail($sformatf("awready %b and wready %b differ", awready, wready));
      if (awready && ready_seen)
        fail("awready high for more than one cycle");
      if (awready && !(awvalid && wvalid))
        fail("awready raised with no write request");
      if (arready && read_ready_seen)
        fail("arready high for more than one cycle");
      if (arready && !arvalid)
        fail("arready raised with no read request");
      if (awready && write_open)
        fail("write taken before the previous response was accepted");
      if (arready && read_open)
        fail("read taken before the previous response was accepted");
      if (bvalid && !write_open)
        fail("bvalid with no write outstanding");
      if (rvalid && !read_open)
        fail("rvalid with no read outstanding");
      if (bvalid_seen && !bvalid)
        fail("bvalid dropped before bready");
      if (bvalid_seen && bvalid && bresp !== held_bresp)
        fail("bresp changed while bvalid was held");
      if (rvalid_seen && !rvalid)
        fail("rvalid dropped before rready");
      if (rvalid_seen && rvalid && (rdata !== held_rdata || rresp !== held_rresp))
        fail("rdata or rresp changed while rvalid was held");
    end
    ready_seen = awready;
    read_ready_seen = arready;
    write_taken = awvalid && awready && wvalid && wready;
    write_answered = bvalid && bready;
    read_taken = arvalid && arready;
    read_answered = rvalid && rready;
    bvalid_seen = bvalid && !bready;
    held_bresp = bresp;
    rvalid_seen = rvalid && !rready;
    held_rdata = rdata;
    held_rresp = rresp;

    // Nothing seen before the slave's reset has acted is carried over.
    if (!checking) begin
      ready_seen = 1'b0;
      read_ready_seen = 1'b0;
      write_taken = 1'b0;
      write_answered = 1'b0;
      read_taken = 1'b0;
      read_answered = 1'b0;
      bvalid_seen = 1'b0;
      rvalid_seen = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
    end
  end

  // WRITE
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    @(posedge clock);
    #(DRIVE_DELAY);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do
      @(negedge clock);
    while (!(awready && wready));
    last_write_edge = edge_count + 1;
    @(posedge clock);
    #(DRIVE_DELAY);
    awvalid = 1'b0;
    wvalid = 1'b0;

    // The request lines move once valid falls, as a master may let them, so
    // a response that follows them instead of the handshake is seen.
    awaddr = ~address;
    wdata = ~data;
    wstrb = ~strobe;

    if (response_delay == 0)
      bready = 1'b1;
    @(negedge clock);
    if (!bvalid)
      fail($sformatf("write response to 0x%03h not in the cycle after the handshake", address));
    if (response_delay > 0) begin
      repeat (response_delay) begin
        @(posedge clock);
        #(DRIVE_DELAY);
        if (in_reset)
          break;
      end
      bready = !in_reset;
      @(negedge clock);
    end

    // The slave's reset cancels a response that is still pending, so the
    // wait ends once reg_rst_n is asserted.
    while (!bvalid && !in_reset)
      @(negedge clock);
    write_cancelled = !(bvalid && bready);
    response = bresp;
    @(posedge clock);
    #(DRIVE_DELAY);
    bready = 1'b0;
  endtask

  // READ
  // An immediate request is raised at once, for a clock that is held.
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      input bit immediate = 1'b0);
    if (!immediate) begin
      @(posedge clock);
      #(DRIVE_DELAY);
    end
    araddr = address;
    arvalid = 1'b1;
    do
      @(negedge clock);
    while (!arready);
    last_read_edge = edge_count + 1;
    @(posedge clock);
    #(DRIVE_DELAY);
    arvalid = 1'b0;
    araddr = ~address;

    if (response_delay == 0)
      rready = 1'b1;
    @(negedge clock);
    if (!rvalid)
      fail($sformatf("read data from 0x%03h not in the cycle after the handshake", address));
    if (response_delay > 0) begin
      repeat (response_delay) begin
        @(posedge clock);
        #(DRIVE_DELAY);
        if (in_reset)
          break;
      end
      rready = !in_reset;
      @(negedge clock);
    end

    while (!rvalid && !in_reset)
      @(negedge clock);
    read_cancelled = !(rvalid && rready);
    data = rdata;
    response = rresp;
    @(posedge clock);
    #(DRIVE_DELAY);
    rready = 1'b0;
  endtask

endmodule
