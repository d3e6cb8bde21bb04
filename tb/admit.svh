// Run admit

task automatic test_admit();
  bring_up();
endtask
