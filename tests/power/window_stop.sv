// Mangerite-CME end of the functional bench at a window's end

module window_stop;

  real stop_ns;

  // End the run at the window's end, if one is given
  // The activity is taken from the window's start, so it then holds the window alone.
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      if (stop_ns <= 0.0) $fatal(1, "window_stop: +stop_ns=%0.3f is no time", stop_ns);
      #(stop_ns);
      $display("window_stop: run ended at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
