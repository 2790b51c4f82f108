// Prefetch queue of one merge stream
module sae_merge_queue #(
  parameter int depth = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [261:0] push_word,
  input  logic         pop,
  output logic         present,
  output logic [261:0] head
);

  localparam int PointerBits = $clog2(depth);

  logic [261:0]           entry [depth];
  logic [PointerBits-1:0] write_pointer;
  logic [PointerBits-1:0] read_pointer;
  logic [PointerBits:0]   count;

  // storage
  for (genvar slot = 0; slot < depth; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && write_pointer == PointerBits'(slot)) begin
        entry[slot] <= push_word;
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == PointerBits'(depth - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == PointerBits'(depth - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (PointerBits + 1)'(push) - (PointerBits + 1)'(pop);
    end
  end

  assign present = count != '0;
  assign head = entry[read_pointer];

endmodule
