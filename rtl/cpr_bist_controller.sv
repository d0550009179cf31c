// Memory BIST controller that runs the ten March C- engines together.
module cpr_bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tap_request,        // tck domain, one rise a request
  input  logic       register_request,   // one-cycle pulse
  output logic       bist_run,
  input  logic [3:0] partition_done,
  input  logic [7:0] partition_fail,
  input  logic [1:0] window_done,
  input  logic [1:0] window_fail,
  output logic       busy,
  output logic       done,
  output logic [9:0] fail
);

  // Engines keep done high from the previous run until they see bist_run
  // rise, so done is not examined before the eighth cycle of bist_run.
  // This allows six register stages between here and the engines and back.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic       tap_request_synchronized;
  logic       tap_request_previous;
  logic       start;
  logic [2:0] settle_count;
  logic       all_done;
  logic       finish;

  // REQUESTS
  cpr_synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk      (clk),
    .data_in  (tap_request),
    .data_out (tap_request_synchronized)
  );

  // The previous value follows the request through reset as well, so a
  // request that overlaps the core reset does not start a run afterwards.
  always_ff @(posedge clk) begin
    tap_request_previous <= tap_request_synchronized;
  end

  assign start = !busy && (register_request || (tap_request_synchronized && !tap_request_previous));
  assign all_done = &{partition_done, window_done};
  assign finish = bist_run && settle_count == '0 && all_done;

  // RUN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_run <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      bist_run <= 1'b1;
      done <= 1'b0;
    end else if (finish) begin
      bist_run <= 1'b0;
    end else if (busy && !bist_run) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      settle_count <= SETTLE_CYCLES;
    else if (settle_count != '0)
      settle_count <= settle_count - 1'b1;
  end

  // Fail is taken one cycle before done rises, so a TAP capture that sees
  // done also sees the final fail bits.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= '0;
    else if (finish)
      fail <= {window_fail, partition_fail};
  end

endmodule
