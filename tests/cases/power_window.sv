// waveform of the design under test from +power_delay cycles after the first cycle with traffic, or
// with the core reset released in the idle case, for +power_cycles cycles
module power_window (
  input logic clock,
  input logic traffic,
  input logic released
);

  string path = "";
  bit idle = $test$plusargs("power_idle");
  int delay = 400;
  int cycles = 4000;
  int count = 0;
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("power_vcd=%s", path));
    void'($value$plusargs("power_delay=%d", delay));
    void'($value$plusargs("power_cycles=%d", cycles));
  end

  always @(posedge clock) begin
    if (path != "") begin
      if (!started && (idle ? released : traffic))
        started = 1'b1;
      if (started) begin
        count++;
        if (count == delay) begin
          $dumpfile(path);
          $dumpvars(0, norm_tb.dut);
          $display("power_window: dump from %0t", $time);
        end
        // the run ends with the window, so that the waveform spans exactly its cycles
        if (count == delay + cycles) begin
          $dumpflush;
          $display("power_window: done at %0t, %0d cycles", $time, cycles);
          $finish;
        end
      end
    end
  end

endmodule

// The idle case (+power_idle) runs the workload bench with every rx lane and the AHB master held quiet
// from the core reset release on, so that no traffic and no command reaches the design. A bench of its
// own would be cleaner, but with tracing on, Verilator 5.046 stops on it with an internal error in
// V3Localize.
module power_quiet;

  bit idle;

  initial begin
    idle = $test$plusargs("power_idle");
    if (idle) begin
      wait (norm_tb.core_rst_n);
      force norm_tb.rx_tvalid = '0;
      force norm_tb.ahb_hsel = 1'b0;
      force norm_tb.ahb_htrans = 2'b00;
      force norm_tb.ahb_haddr = '0;
      force norm_tb.ahb_hwrite = 1'b0;
      force norm_tb.ahb_hwdata = '0;
      $display("power_quiet: rx and AHB held quiet from %0t", $time);
    end
  end

endmodule

bind norm_tb power_quiet u_power_quiet ();
bind norm_tb power_window u_power_window (.clock(core_clk), .traffic(events_seen != 0), .released(core_rst_n));
