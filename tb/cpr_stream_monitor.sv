// Testbench monitor of one valid-qualified output against the items due on it.
`timescale 1ns/1ps

module cpr_stream_monitor #(
  parameter int WIDTH = 64,
  parameter string VALID_NAME = "out_valid",
  parameter string DATA_NAME = "out_data",
  parameter string ITEM_NAME = "word"
) (
  input  logic             clk,
  input  bit               checking,
  input  int               cycle,                    // the bench's rising edges of clk
  input  int               line,                     // the bench's stimulus line
  input  logic             valid,
  input  logic [WIDTH-1:0] data
);

  int errors;
  string first_error;
  int seen;
  int dropped;
  int first_cycle;
  int last_cycle;

  int due_cycle [$];                                 // cycle in which the item must leave
  int due_index [$];                                 // its line in the expected items
  logic [WIDTH-1:0] due_data [$];
  bit due_compared [$];                              // clear for an item checked for its timing only
  bit due_optional [$];                              // in flight at a reset or BIST, may be dropped

  initial begin
    errors = 0;
    first_error = "";
    seen = 0;
    dropped = 0;
    first_cycle = -1;
    last_cycle = -1;
  end

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("BENCH FAIL %s (cycle %0d, line %0d)", message, cycle, line);
  endfunction

  // QUEUE
  function automatic void push(input int due, input int index, input logic [WIDTH-1:0] item,
                               input bit compared = 1'b1);
    due_cycle.push_back(due);
    due_index.push_back(index);
    due_data.push_back(item);
    due_compared.push_back(compared);
    due_optional.push_back(1'b0);
  endfunction

  function automatic void pop();
    void'(due_cycle.pop_front());
    void'(due_index.pop_front());
    void'(due_data.pop_front());
    void'(due_compared.pop_front());
    void'(due_optional.pop_front());
  endfunction

  // Items due after the given cycle may be lost to a reset or BIST.
  function automatic void may_drop(input int after);
    for (int i = 0; i < due_cycle.size(); i++)
      if (due_cycle[i] > after)
        due_optional[i] = 1'b1;
  endfunction

  function automatic int pending();
    return due_cycle.size();
  endfunction

  // MONITOR
  // Outputs are read at the falling edge of clk, so the value seen with
  // cycle = m is the one registered at rising edge m.
  always @(negedge clk) begin
    if (checking) begin
      bit due_now;
      due_now = due_cycle.size() > 0 && due_cycle[0] == cycle;
      if (due_cycle.size() > 0 && due_cycle[0] < cycle)
        fail($sformatf("%s %0d due in cycle %0d was never seen", ITEM_NAME, due_index[0], due_cycle[0]));
      if (valid === 1'b1) begin
        if (!due_now) begin
          fail($sformatf("%s high with no %s due", VALID_NAME, ITEM_NAME));
        end else begin
          if (due_compared[0] && data !== due_data[0])
            fail($sformatf("%s %s %0d: expected %h seen %h", DATA_NAME, ITEM_NAME, due_index[0], due_data[0], data));
          if (first_cycle < 0)
            first_cycle = cycle;
          last_cycle = cycle;
          seen++;
          pop();
        end
      end else begin
        if (valid !== 1'b0)
          fail($sformatf("%s is %b", VALID_NAME, valid));
        if (data !== '0)
          fail($sformatf("%s %h while %s is low", DATA_NAME, data, VALID_NAME));
        if (due_now && !due_optional[0])
          fail($sformatf("%s %0d did not leave in cycle %0d", ITEM_NAME, due_index[0], cycle));
        // An item in flight at a reset may be dropped, and then every later
        // item of that flight is gone too.
        while (due_now && due_cycle.size() > 0 && due_optional[0]) begin
          pop();
          dropped++;
        end
      end
    end
  end

endmodule
