// Run stops

task automatic test_stops();
  bring_up();
endtask
