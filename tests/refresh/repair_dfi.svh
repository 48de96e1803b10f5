// Repair runs: dfi

  task automatic run_repair_dfi(string name, output bit known);
    known = 0;
  endtask
