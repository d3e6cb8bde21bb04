// Run access

task automatic test_access();
  bring_up();
endtask
