`timescale 1ns/1ps

// Scan shift through every chain of a netlist, with the chain lengths from the trace
module scanshift_tb;

  `include "chains.svh"

  localparam int PATTERN = 200;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run at the shift rate with scan_en high. Every other input is held low.
`ifdef SCAN_TOP
  sae dut (
    .clk (clk),
    .pclk (clk),
    .rst_n (1'b1),
    .presetn (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .host_valid (1'b0),
    .host_keep (4'b0),
    .host_data (256'b0),
    .apb_psel (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr (12'b0),
    .apb_pwdata (32'b0),
    .req0_credit (1'b0),
    .req1_credit (1'b0),
    .req2_credit (1'b0),
    .req3_credit (1'b0),
    .req4_credit (1'b0),
    .req5_credit (1'b0),
    .req6_credit (1'b0),
    .req7_credit (1'b0)
  );
`else
  sae_tile dut (
    .clk (clk),
    .rst_n (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .in_keep (4'b0),
    .in_data (256'b0),
    .flush (1'b0),
    .mrd_data (256'b0),
    .req_credit (1'b0)
  );
`endif

  // Random bits go in on every chain. After the edge that shifts in bit k, the output shows
  // bit k - LENGTH + 1, inverted when the chain inverts an odd number of times.
  bit [CHAINS-1:0] sent [CYCLES];
  int errors [CHAINS];
  int compared [CHAINS];
  bit [31:0] random_state = 32'h7f4a7c15;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      sent[cycle] = random_state[CHAINS-1:0];
      scan_in = sent[cycle];
      #2.5 clk = 1'b1;
      #2.5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain])) errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0)
        $display("SCAN chain %0d: not stitched", chain);
      else
        $display("SCAN chain %0d: length %0d, inverted %0d, %0d bits compared, %0d wrong",
                 chain, LENGTH[chain], INVERTED[chain], compared[chain], errors[chain]);
    end
    $finish;
  end

endmodule
