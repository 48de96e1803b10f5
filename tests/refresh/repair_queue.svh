// Repair runs: queue

  task automatic run_repair_queue(string name, output bit known);
    known = 0;
  endtask
