// Run lengths in words, one bank per role, swapped every pass
module sae_run_table (
  input  logic            clk,
  input  logic            write_en,
  input  logic            write_bank,
  input  logic [4:0]      write_index,
  input  logic [6:0]      write_length,
  input  logic            read_bank,
  input  logic [3:0][4:0] lookup_index,
  output logic [3:0][6:0] lookup_length,
  output logic [3:0][6:0] head_length
);

  logic [6:0] bank_zero [32];
  logic [6:0] bank_one [32];
  logic [6:0] source [32];

  // entries
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_en && !write_bank && write_index == 5'(entry)) begin
        bank_zero[entry] <= write_length;
      end
    end

    always_ff @(posedge clk) begin
      if (write_en && write_bank && write_index == 5'(entry)) begin
        bank_one[entry] <= write_length;
      end
    end

    assign source[entry] = read_bank ? bank_one[entry] : bank_zero[entry];
  end

  // read ports
  for (genvar port = 0; port < 4; port++) begin : g_port
    assign lookup_length[port] = source[lookup_index[port]];
    assign head_length[port] = source[port];
  end

endmodule
