// Activity window for the power check, bound into the testbench. It starts the SAIF dump
// where a load phase begins and ends the run where the phase ends.
module power_window (
    input logic        clk,
    input logic        pclk,
    input logic        apb_psel,
    input logic        apb_penable,
    input logic        apb_pready,
    input logic [11:0] apb_paddr,
    input logic [31:0] apb_prdata,
    input bit          rate_started,
    input int          credit_latency_min
);

  string window;
  string file;
  realtime start;
  int quiet;

  task automatic open_window();
    start = $realtime;
    $dumpfile(file);
    $dumpvars(0, sae_tb.dut);
    $display("POWER window %s from %0d ns", window, int'(start));
  endtask

  task automatic close_window();
    $display("POWER window %s to %0d ns, %0d ns long", window, int'($realtime), int'($realtime - start));
    $finish;
  endtask

  initial begin
    if ($value$plusargs("power_window=%s", window)) begin
      if (!$value$plusargs("power_saif=%s", file)) file = "power.saif";
      case (window)
        // From the cycle in which every tile has closed its first batch to the flush at the end
        // of the traffic, in the workload run and in the quarter-load run alike
        "load": begin
          wait (rate_started);
          open_window();
          @(posedge apb_psel);
          close_window();
        end

        // The quarter-load run raises the credit latency to the bench's 28-cycle round trip
        // where its traffic starts. After its flush, the first stretch of 50 pclk cycles without
        // an APB access opens the window, which leaves out the register polls that end the flush.
        "idle": begin
          wait (credit_latency_min == 28);
          wait (rate_started);
          @(posedge apb_psel);
          quiet = 0;
          while (quiet < 50) begin
            @(posedge pclk);
            quiet = apb_psel ? 0 : quiet + 1;
          end
          open_window();
          @(posedge apb_psel);
          close_window();
        end

        default: $display("POWER window: unknown window %s", window);
      endcase
    end
  end

endmodule

bind sae_tb power_window window (
  .clk(clk),
  .pclk(pclk),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pready(apb_pready),
  .apb_paddr(apb_paddr),
  .apb_prdata(apb_prdata),
  .rate_started(rate_started),
  .credit_latency_min(credit_latency_min)
);
