// Sort-and-reduce tile for one subchannel
module sae_tile (
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  input  logic [3:0]   in_keep,
  input  logic [255:0] in_data,
  input  logic         flush,
  output logic         in_room,
  output logic         flush_done,
  output logic         idle,

  output logic         fill_en,
  output logic [5:0]   fill_addr,
  output logic [255:0] fill_data,
  output logic         mrd_en,
  output logic [5:0]   mrd_addr,
  input  logic [255:0] mrd_data,
  output logic         mwr_en,
  output logic [5:0]   mwr_addr,
  output logic [255:0] mwr_data,
  output logic [1:0]   role_fill,
  output logic [1:0]   role_read,
  output logic [1:0]   role_write,

  output logic         req_valid,
  output logic         req_last,
  output logic [27:0]  req_addr,
  output logic [15:0]  req_mask,
  output logic [255:0] req_data,
  input  logic         req_credit,

  output logic         evt_request,
  output logic         evt_batch,
  output logic         evt_stall
);

  localparam int BF_DEPTH = 16;

  // Scan chains are stitched by the flow after synthesis, so scan_en and scan_in
  // have no load in the RTL and the chain outputs are tied low until then.
  assign scan_out = 2'b00;

  // Local reset register
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Front end
  logic       fill_closed;
  logic [6:0] fill_words;
  logic       fill_flush;
  logic       fill_marker;
  logic       front_idle;
  logic       fill_start;

  sae_front_end u_front_end (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_keep     (in_keep),
    .in_data     (in_data),
    .flush       (flush),
    .in_room     (in_room),
    .fill_en     (fill_en),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_closed (fill_closed),
    .fill_words  (fill_words),
    .fill_flush  (fill_flush),
    .fill_marker (fill_marker),
    .front_idle  (front_idle),
    .fill_start  (fill_start)
  );

  // Merger
  logic         merge_start;
  logic [6:0]   merge_words;
  logic         merge_swap;
  logic         merge_done;
  logic         merge_busy;
  logic         bf_valid;
  logic [255:0] bf_data;
  logic [3:0]   bf_keep;
  logic         bf_end;
  logic         bf_pop;

  sae_merger #(
    .bf_depth (BF_DEPTH)
  ) u_merger (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .merge_start (merge_start),
    .merge_words (merge_words),
    .merge_swap  (merge_swap),
    .merge_done  (merge_done),
    .merge_busy  (merge_busy),
    .mrd_en      (mrd_en),
    .mrd_addr    (mrd_addr),
    .mrd_data    (mrd_data),
    .mwr_en      (mwr_en),
    .mwr_addr    (mwr_addr),
    .mwr_data    (mwr_data),
    .bf_valid    (bf_valid),
    .bf_data     (bf_data),
    .bf_keep     (bf_keep),
    .bf_end      (bf_end),
    .bf_pop      (bf_pop)
  );

  // Burst former
  logic bf_batch_sent;
  logic bf_empty;

  sae_burst_former #(
    .bf_depth (BF_DEPTH)
  ) u_burst_former (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .bf_valid      (bf_valid),
    .bf_data       (bf_data),
    .bf_keep       (bf_keep),
    .bf_end        (bf_end),
    .bf_pop        (bf_pop),
    .req_valid     (req_valid),
    .req_last      (req_last),
    .req_addr      (req_addr),
    .req_mask      (req_mask),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .bf_batch_sent (bf_batch_sent),
    .bf_empty      (bf_empty),
    .evt_request   (evt_request),
    .evt_stall     (evt_stall)
  );

  // Batch control
  sae_batch_control u_batch_control (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .fill_en       (fill_en),
    .fill_closed   (fill_closed),
    .fill_words    (fill_words),
    .fill_flush    (fill_flush),
    .fill_marker   (fill_marker),
    .front_idle    (front_idle),
    .fill_start    (fill_start),
    .merge_start   (merge_start),
    .merge_words   (merge_words),
    .merge_swap    (merge_swap),
    .merge_done    (merge_done),
    .merge_busy    (merge_busy),
    .bf_batch_sent (bf_batch_sent),
    .bf_empty      (bf_empty),
    .role_fill     (role_fill),
    .role_read     (role_read),
    .role_write    (role_write),
    .flush_done    (flush_done),
    .idle          (idle),
    .evt_batch     (evt_batch)
  );

endmodule
