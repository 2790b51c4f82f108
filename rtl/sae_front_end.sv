// Tile front end, from the broadcast beat to one sorted and reduced word per block
module sae_front_end (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   in_keep,
  input  logic [255:0] in_data,
  input  logic         flush,
  output logic         in_room,

  output logic         fill_en,
  output logic [5:0]   fill_addr,
  output logic [255:0] fill_data,

  output logic         fill_closed,
  output logic [6:0]   fill_words,
  output logic         fill_flush,
  output logic         fill_marker,
  output logic         front_idle,
  input  logic         fill_start
);

  // Intake
  logic         block_valid;
  logic         block_marker;
  logic [3:0]   block_keep;
  logic [255:0] block_data;
  logic         intake_busy;

  sae_intake u_intake (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_keep      (in_keep),
    .in_data      (in_data),
    .flush        (flush),
    .block_valid  (block_valid),
    .block_marker (block_marker),
    .block_keep   (block_keep),
    .block_data   (block_data),
    .busy         (intake_busy)
  );

  // Sort
  logic         sorted_valid;
  logic         sorted_marker;
  logic [3:0]   sorted_keep;
  logic [255:0] sorted_data;

  sae_block_sorter #(
    .WIDTH (4)
  ) u_block_sorter (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (block_valid),
    .in_marker  (block_marker),
    .in_keep    (block_keep),
    .in_data    (block_data),
    .out_valid  (sorted_valid),
    .out_marker (sorted_marker),
    .out_keep   (sorted_keep),
    .out_data   (sorted_data)
  );

  // Fold equal keys
  logic         summed_valid;
  logic         summed_marker;
  logic [3:0]   summed_last;
  logic [255:0] summed_data;

  sae_segment_adder u_segment_adder (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (sorted_valid),
    .in_marker  (sorted_marker),
    .in_keep    (sorted_keep),
    .in_data    (sorted_data),
    .out_valid  (summed_valid),
    .out_marker (summed_marker),
    .out_last   (summed_last),
    .out_data   (summed_data)
  );

  // Pack and pad
  logic         word_valid;
  logic         word_marker;
  logic         word_present;
  logic [255:0] word_data;

  sae_compactor u_compactor (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (summed_valid),
    .in_marker  (summed_marker),
    .in_last    (summed_last),
    .in_data    (summed_data),
    .out_valid  (word_valid),
    .out_marker (word_marker),
    .out_word   (word_present),
    .out_data   (word_data)
  );

  // Fill buffer
  sae_fill_writer u_fill_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (word_valid),
    .in_marker     (word_marker),
    .in_word       (word_present),
    .in_data       (word_data),
    .block_enter   (block_valid),
    .block_marker  (block_marker),
    .intake_busy   (intake_busy),
    .arrival       (in_keep != 4'd0 || flush),
    .fill_start    (fill_start),
    .fill_en       (fill_en),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_closed   (fill_closed),
    .fill_words    (fill_words),
    .fill_flush    (fill_flush),
    .fill_marker   (fill_marker),
    .in_room       (in_room),
    .front_idle    (front_idle)
  );

endmodule
