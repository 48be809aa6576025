`timescale 1ns/1ps

module lds_reload_tb;

  lds_tb bench ();

  // ==========================================================================
  // LOADS OF THE WORKING CONFIGURATION
  // ==========================================================================

  // A zero-delay run resolves every synchronizer at its earliest edge, so we judge
  // loads against the latest. A load less than a core period (the crossing's bound)
  // after a change of the held words may take a mix of old and new bits. Only a later
  // load at least a core period after the last change repairs it, and that load
  // could come one edge later than simulated if its synchronizer resolves late. A
  // start uses what was loaded before its edge, so it fails unless the last unsafe
  // load has a repair at least two edges before it.
  real last_change;
  real unsafe_load;
  real unsafe_gap;
  real repair_load;
  int  unsafe_loads;
  int  close_starts;

  initial begin
    last_change = -1.0e9;
    unsafe_load = -1.0;
    unsafe_gap = 0.0;
    repair_load = -1.0;
    unsafe_loads = 0;
    close_starts = 0;
  end

  initial begin
    forever begin
      @(bench.dut.u_ring_head.mode_held or bench.dut.u_ring_head.watermark_a_held or
        bench.dut.u_ring_head.watermark_b_held);
      last_change = $realtime;
    end
  end

  // The start is judged before this edge's load, which it does not see.
  always @(posedge bench.core_clk) begin
    if (bench.dut.u_scheduler.start && unsafe_load >= 0.0) begin
      if ($realtime - unsafe_load < 10.0 * bench.core_period) close_starts++;
      if (repair_load < 0.0 || repair_load + 2.0 * bench.core_period > $realtime + 0.001) begin
        bench.fail($sformatf("start at %0.1f ns after a load at %0.1f ns taken %0.1f ns after a held word changed, %s",
                             $realtime, unsafe_load, unsafe_gap,
                             (repair_load < 0.0) ? "with no load since" : $sformatf("repaired only at %0.1f ns", repair_load)));
      end
    end

    if (bench.dut.u_ring_head.reload) begin
      if ($realtime - last_change < bench.core_period - 0.001) begin
        unsafe_load = $realtime;
        unsafe_gap = $realtime - last_change;
        repair_load = -1.0;
        unsafe_loads++;
      end else if (unsafe_load >= 0.0 && repair_load < 0.0) begin
        repair_load = $realtime;
      end
    end
  end

  // A run that brings no start near an unsafe load has judged nothing.
  final begin
    $display("reload monitor: %0d unsafe loads, %0d starts within 10 cycles of one", unsafe_loads, close_starts);
    if (close_starts == 0) begin
      $display("RELOAD CHECK FAIL no start came near an unsafe load");
    end else if (bench.errors != 0) begin
      $display("RELOAD CHECK FAIL %0d errors", bench.errors);
    end else begin
      $display("RELOAD CHECK PASS");
    end
  end

endmodule

// Clock gate cell of the kit, a latch that is open while the clock is low
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
