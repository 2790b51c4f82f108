// Hands the three run buffers from fill to merge and tracks flush markers per batch.
// A closed batch starts the merger as soon as the merger is free, rotating the roles
// so that the closed fill buffer becomes the merge source. Every batch gets a marker
// count when it closes, and the count is paid out as flush_done pulses when the
// burst former reports that batch sent.
module sae_batch_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fill_en,
  input  logic       fill_closed,
  input  logic [6:0] fill_words,
  input  logic       fill_flush,
  input  logic       fill_marker,
  input  logic       front_idle,
  output logic       fill_start,

  output logic       merge_start,
  output logic [6:0] merge_words,
  input  logic       merge_swap,
  input  logic       merge_done,
  input  logic       merge_busy,

  input  logic       bf_batch_sent,
  input  logic       bf_empty,

  output logic [1:0] role_fill,
  output logic [1:0] role_read,
  output logic [1:0] role_write,
  output logic       flush_done,
  output logic       idle,
  output logic       evt_batch
);

  // Closed batch and merger state
  logic       waiting;
  logic [6:0] waiting_words;
  logic       merging;
  logic       start;

  assign start = (waiting || fill_closed) && !merging && !merge_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      merging <= 1'b0;
      merge_start <= 1'b0;
      fill_start <= 1'b0;
    end else begin
      waiting <= (waiting || fill_closed) && !start;
      merging <= start || (merging && !merge_done);
      merge_start <= start;
      fill_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_closed) begin
      waiting_words <= fill_words;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      merge_words <= waiting ? waiting_words : fill_words;
    end
  end

  // Roles rotate on a start and read and write trade places on a swap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role_fill <= 2'd0;
      role_read <= 2'd1;
      role_write <= 2'd2;
    end else if (start) begin
      role_read <= role_fill;
      role_write <= role_read;
      role_fill <= role_write;
    end else if (merge_swap) begin
      role_read <= role_write;
      role_write <= role_read;
    end
  end

  // Batches closed and sent
  logic [4:0] closed_count;
  logic [4:0] sent_count;
  logic [4:0] pending;
  logic [4:0] youngest;
  logic [4:0] oldest;

  assign pending = closed_count - sent_count;
  assign youngest = closed_count;
  assign oldest = sent_count + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_count <= '0;
      sent_count <= '0;
    end else begin
      closed_count <= closed_count + 5'(fill_closed);
      sent_count <= sent_count + 5'(bf_batch_sent);
    end
  end

  // Markers waiting on each batch
  logic [2:0] marker_count [32];
  logic       marker_now;
  logic [2:0] markers_sent;

  // A marker that closed nothing joins the youngest batch, unless that batch is
  // being sent in this very cycle, in which case it completes at once.
  assign marker_now = fill_marker && !fill_closed && pending == 5'(bf_batch_sent);
  assign markers_sent = bf_batch_sent ? marker_count[oldest] : 3'd0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      if (fill_closed && youngest + 5'd1 == 5'(b)) begin
        marker_count[b] <= 3'(fill_flush) + 3'(fill_marker);
      end else if (fill_marker && !fill_closed && !marker_now && youngest == 5'(b)) begin
        marker_count[b] <= marker_count[b] + 3'd1;
      end
    end
  end

  // Completion pulses, one per marker
  logic [3:0] owed;
  logic [3:0] owed_total;

  assign owed_total = owed + 4'(marker_now) + 4'(markers_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      flush_done <= 1'b0;
    end else begin
      owed <= owed_total - 4'(owed_total != 4'd0);
      flush_done <= owed_total != 4'd0;
    end
  end

  // Records written into a fill buffer that has not closed yet are still held.
  logic filling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else begin
      filling <= (filling || fill_en) && !fill_closed;
    end
  end

  // Status and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      evt_batch <= 1'b0;
    end else begin
      idle <= front_idle && !fill_en && !filling && !fill_closed && pending == 5'd0 && bf_empty;
      evt_batch <= bf_batch_sent;
    end
  end

  // Contract checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_closed && waiting));
      assert (!(fill_closed && pending == 5'd31));
      assert (!(bf_batch_sent && pending == 5'd0));
      assert (!(merge_swap && start));
      assert (!(fill_marker && !fill_closed && !marker_now && marker_count[youngest] == 3'd7));
      assert (32'(owed) + 32'(marker_now) + 32'(markers_sent) < 16);
    end
  end

endmodule
