// Tally of the control outputs that a reset testbench finds unknown or active.

  // The including bench declares ITEMS, CHECK_FROM, names and must_be_zero
  // ahead of this file, and sets value before each call of tally.
  logic [1:0] value [ITEMS];
  int unknown [ITEMS];
  int active [ITEMS];
  int first_bad [ITEMS];
  int last_bad [ITEMS];
  int cycle;

  initial begin
    for (int index = 0; index < ITEMS; index++) begin
      unknown[index] = 0;
      active[index] = 0;
    end
  end

  function automatic void tally();
    for (int index = 0; index < ITEMS; index++) begin
      if ($isunknown(value[index]) || (must_be_zero[index] && value[index] != 2'b00)) begin
        if (unknown[index] + active[index] == 0)
          first_bad[index] = cycle;
        last_bad[index] = cycle;
        if ($isunknown(value[index]))
          unknown[index]++;
        else
          active[index]++;
      end
    end
  endfunction

  // A line for each output, from CHECK_FROM to the cycle before the
  // current one. Returns how many outputs failed.
  function automatic int report_outputs(input string suffix);
    int failed;
    failed = 0;
    for (int index = 0; index < ITEMS; index++) begin
      if (unknown[index] + active[index] == 0 && must_be_zero[index]) begin
        $display("PASS %s: known and 0 in cycles %0d to %0d%s", names[index], CHECK_FROM, cycle - 1, suffix);
      end else if (unknown[index] + active[index] == 0) begin
        $display("PASS %s: known in cycles %0d to %0d%s", names[index], CHECK_FROM, cycle - 1, suffix);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d and 1 in %0d of cycles %0d to %0d, first at %0d, last at %0d%s",
                 names[index], unknown[index], active[index], CHECK_FROM, cycle - 1, first_bad[index],
                 last_bad[index], suffix);
      end
    end
    return failed;
  endfunction
