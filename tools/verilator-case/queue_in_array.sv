module queue_in_array;

  longint start [3][$];
  logic [1:0] lane;
  longint value;
  int errors = 0;

  // one entry a queue, through a 2-bit index
  initial begin
    for (int n = 0; n < 3; n++) begin
      lane = 2'(n);
      start[lane].push_back(longint'(10) + longint'(n));
    end

    for (int i = 0; i < 3; i++) begin
      $display("start[%0d] holds %0d entries", i, start[i].size());
      if (start[i].size() != 1) errors++;
    end

    for (int i = 0; i < 3; i++) begin
      value = start[i].pop_front();
      $display("start[%0d] pops %0d", i, value);
      if (value != longint'(10) + longint'(i)) errors++;
    end

    if (errors == 0) $display("PASS");
    else $error("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
