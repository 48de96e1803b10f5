// Repair runs: registers

  task automatic run_repair_registers(string name, output bit known);
    known = 0;
  endtask
