// Count of unknown samples for the four-state checks, which print the first ten.
int unknown_count = 0;
int samples = 0;
bit watching = 1'b0;

task automatic note(input string name);
  if (unknown_count < 10) begin
    $display("xcheck: %s unknown at %0t", name, $time);
  end
  unknown_count++;
endtask
