// Each side of the command FIFO may see its reset input change only at a rising edge of its own
// clock. Resets are pulsed at many phases against both clocks and every change of wr_rst_n and
// rd_rst_n is timed against the last edge of that side's clock.
//
// The fabric reset clears neither the FIFO's entries and write pointer nor the address and data of a
// core register request, so their enables, the FIFO's write enable and the request's capture enable,
// may also change only at fabric_clk edges. fabric_rst_n is then asserted at many phases within the
// data phase of a DOORBELL and of a core register write, and every change of each enable is timed
// against the last fabric_clk edge.
module fifo_reset_probe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // ports held quiet
  logic [63:0] rx0_tdata = '0, rx1_tdata = '0, rx2_tdata = '0, rx3_tdata = '0;
  logic [63:0] rx4_tdata = '0, rx5_tdata = '0, rx6_tdata = '0, rx7_tdata = '0;
  logic [7:0]  rx0_tkeep = '0, rx1_tkeep = '0, rx2_tkeep = '0, rx3_tkeep = '0;
  logic [7:0]  rx4_tkeep = '0, rx5_tkeep = '0, rx6_tkeep = '0, rx7_tkeep = '0;
  logic        rx0_tlast = 0, rx1_tlast = 0, rx2_tlast = 0, rx3_tlast = 0;
  logic        rx4_tlast = 0, rx5_tlast = 0, rx6_tlast = 0, rx7_tlast = 0;
  logic        rx0_tuser = 0, rx1_tuser = 0, rx2_tuser = 0, rx3_tuser = 0;
  logic        rx4_tuser = 0, rx5_tuser = 0, rx6_tuser = 0, rx7_tuser = 0;
  logic        rx0_tvalid = 0, rx1_tvalid = 0, rx2_tvalid = 0, rx3_tvalid = 0;
  logic        rx4_tvalid = 0, rx5_tvalid = 0, rx6_tvalid = 0, rx7_tvalid = 0;
  wire         rx0_tready, rx1_tready, rx2_tready, rx3_tready;
  wire         rx4_tready, rx5_tready, rx6_tready, rx7_tready;
  wire [127:0] ev0_tdata, ev1_tdata;
  wire         ev0_tvalid, ev1_tvalid;
  logic        ev0_tready = 1'b1, ev1_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0]  scan_out;

  norm_top dut (.*);

  // the slave is the only one on the bus
  assign ahb_hready = ahb_hreadyout;

  // clocks
  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #0.3;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  // edge timing of each side's reset input
  realtime write_edge = -1.0;
  realtime read_edge = -1.0;
  int write_changes = 0;
  int read_changes = 0;
  int violations = 0;
  bit watching = 1'b0;

  always @(posedge dut.u_fifo.wr_clk)
    write_edge = $realtime;

  always @(posedge dut.u_fifo.rd_clk)
    read_edge = $realtime;

  always @(dut.u_fifo.wr_rst_n) begin
    if (watching) begin
      write_changes++;
      if ($realtime != write_edge) begin
        violations++;
        if (violations <= 10)
          $display("fifo-reset-check: wr_rst_n went %b at %0.3f ns, %0.3f ns after the last wr_clk edge",
                   dut.u_fifo.wr_rst_n, $realtime, $realtime - write_edge);
      end
    end
  end

  always @(dut.u_fifo.rd_rst_n) begin
    if (watching) begin
      read_changes++;
      if ($realtime != read_edge) begin
        violations++;
        if (violations <= 10)
          $display("fifo-reset-check: rd_rst_n went %b at %0.3f ns, %0.3f ns after the last rd_clk edge",
                   dut.u_fifo.rd_rst_n, $realtime, $realtime - read_edge);
      end
    end
  end

  // write enable of the FIFO and capture enable of a core register request
  int enable_changes = 0;
  int push_rises = 0;
  int start_rises = 0;

  function automatic void enable_changed(string name, bit value, ref int rises);
    if (!watching)
      return;
    enable_changes++;
    if (value)
      rises++;
    if ($realtime != write_edge) begin
      violations++;
      if (violations <= 10)
        $display("fifo-reset-check: %s went %b at %0.3f ns, %0.3f ns after the last fabric_clk edge",
                 name, value, $realtime, $realtime - write_edge);
    end
  endfunction

  always @(dut.u_fifo.wr_push)
    enable_changed("the FIFO's wr_push", dut.u_fifo.wr_push, push_rises);

  always @(dut.u_ahb.core_start)
    enable_changed("the core request's core_start", dut.u_ahb.core_start, start_rises);

  // AHB-Lite transfers, driven 0.2 ns after a fabric_clk edge
  task automatic ahb_address(logic [11:0] addr);
    @(posedge fabric_clk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_address(addr);
    ahb_hwdata = data;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
  endtask

  // a write whose data phase fabric_rst_n cuts offset ns after it starts
  task automatic ahb_cut_write(logic [11:0] addr, logic [31:0] data, real offset, real width);
    ahb_address(addr);
    ahb_hwdata = data;
    #(offset);
    fabric_rst_n = 1'b0;
    #(width) fabric_rst_n = 1'b1;
  endtask

  // offset in ps into a window of both clocks' common period
  function automatic real phase();
    return real'($urandom_range(4999)) / 1000.0;
  endfunction

  initial begin
    int pulses;
    int trials;
    int cut_trials;
    int kind;
    real core_width;
    real fabric_width;
    real skew;
    trials = 600;
    if ($value$plusargs("trials=%d", trials))
      ;
    void'($urandom(7));
    pulses = 0;

    // power-up, both resets held for 20 fabric cycles
    #50;
    fabric_rst_n = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    #200;
    watching = 1'b1;

    for (int trial = 0; trial < trials; trial++) begin
      #(20.0 + phase());
      kind = trial % 4;
      core_width = 0.05 + real'($urandom_range(12000)) / 1000.0;
      fabric_width = 0.05 + real'($urandom_range(12000)) / 1000.0;
      skew = phase();
      case (kind)
        0: begin
          core_rst_n = 1'b0;
          #(core_width) core_rst_n = 1'b1;
          pulses++;
        end
        1: begin
          fabric_rst_n = 1'b0;
          #(fabric_width) fabric_rst_n = 1'b1;
          pulses++;
        end
        default: begin
          // both, the second starting skew ns after the first
          fork
            begin
              if (kind == 3)
                #(skew);
              core_rst_n = 1'b0;
              #(core_width) core_rst_n = 1'b1;
            end
            begin
              if (kind == 2)
                #(skew);
              fabric_rst_n = 1'b0;
              #(fabric_width) fabric_rst_n = 1'b1;
            end
          join
          pulses += 2;
        end
      endcase
      #(120.0 + phase());
    end

    // fabric resets within the data phase of a DOORBELL (staged opcode ADD to no lane, FIFO empty,
    // link up) and of a core register write (CLOCK_FORCE, core side running)
    cut_trials = 200;
    if ($value$plusargs("cut_trials=%d", cut_trials))
      ;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #300;
    for (int trial = 0; trial < cut_trials; trial++) begin
      ahb_write(12'h000, 32'h0000_0001);
      ahb_cut_write(trial % 2 == 0 ? 12'h018 : 12'h020, 32'h0000_0000, 0.01 + real'($urandom_range(2190)) / 1000.0,
                    0.05 + real'($urandom_range(6000)) / 1000.0);
      pulses++;
      #150;
    end

    $display("fifo-reset-check: %0d reset pulses, %0d changes of wr_rst_n, %0d of rd_rst_n, %0d of the write and capture enables (%0d pushes, %0d core requests started), %0d off their own clock edge",
             pulses, write_changes, read_changes, enable_changes, push_rises, start_rises, violations);
    if (violations > 0)
      $display("fifo-reset-check: FAIL");
    else if (write_changes < trials || read_changes < trials)
      $display("fifo-reset-check: FAIL, too few resets reached the FIFO to judge");
    else if (push_rises < cut_trials / 2 || start_rises < cut_trials / 2)
      $display("fifo-reset-check: FAIL, too few DOORBELLs pushed or core requests started to judge");
    else
      $display("fifo-reset-check: PASS");
    $finish;
  end

endmodule

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
