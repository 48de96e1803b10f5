// Repair runs: rate

  task automatic run_repair_rate(string name, output bit known);
    known = 0;
  endtask
