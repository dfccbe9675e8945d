`timescale 1ns/1ps

module activity_window;

  `ACTIVITY_BENCH bench ();

  // the window traced, then the run stopped; the bench itself writes no files
  initial begin
    string file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("activity_file=%s", file)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)) begin
        $display("ACTIVITY FAIL: +activity_file needs +activity_from_ns and +activity_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, `ACTIVITY_SCOPE);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.3f %0.3f", from_ns, $realtime);
      $finish;
    end
  end

endmodule
