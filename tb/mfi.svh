// Run mfi

task automatic test_mfi();
  bring_up();
endtask
