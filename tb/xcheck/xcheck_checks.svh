// Checks shared by both levels' four-state benches
  int errors = 0;
  int failures [64];
  string failure_names [64];
  int samples = 0;
  bit in_reset_window = 0;
  bit after_reset_window = 0;

  task automatic expect_known(input int output_index, input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (failures[output_index] == 0)
        $display("ERROR %0.3f ns: %s is %h after reset", $realtime, name, value);
      failures[output_index]++;
      failure_names[output_index] = name;
    end
  endtask

  task automatic expect_idle(input string name, input logic value);
    if (value !== 1'b0) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("ERROR %0.3f ns: %s is %b in reset, must be 0", $realtime, name, value);
    end
  endtask

  function automatic int unknown_bits(input logic [639:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  task automatic report_verdict(input string level);
    // Outputs are sampled on both core clock edges of the window, so fewer samples than cycles
    // means that the sampling did not run.
    if (samples < CHECK_CORE_CYCLES) begin
      errors++;
      $display("ERROR %0d samples of the control outputs, at least %0d needed", samples, CHECK_CORE_CYCLES);
    end
    $display("xcheck %s: %0d samples of the control outputs over %0d core cycles, %0d errors",
             level, samples, CHECK_CORE_CYCLES, errors);
    for (int i = 0; i < 64; i++)
      if (failures[i] != 0)
        $display("ERROR %s unknown in %0d of %0d samples", failure_names[i], failures[i], samples);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
  endtask
