// The fill writer queues finished words and writes one per cycle into the fill
// buffer from address 0 while the batch is open. A batch closes on its 64th word
// or on a flush marker that follows at least one word, and then waits for
// fill_start. It also keeps count of every block between the intake and the fill
// buffer, which sets in_room and front_idle.
module sae_fill_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_marker,
  input  logic         in_word,
  input  logic [255:0] in_data,

  input  logic         block_enter,
  input  logic         block_marker,
  input  logic         intake_busy,
  input  logic         arrival,
  input  logic         fill_start,

  output logic         fill_en,
  output logic [5:0]   fill_addr,
  output logic [255:0] fill_data,
  output logic         fill_closed,
  output logic [6:0]   fill_words,
  output logic         fill_flush,
  output logic         fill_marker,
  output logic         in_room,
  output logic         front_idle
);

  localparam int DEPTH = 16;

  // Word queue
  logic [255:0] entry_data   [DEPTH];
  logic         entry_word   [DEPTH];
  logic         entry_marker [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   used;

  logic         head_word;
  logic         head_marker;
  logic [255:0] head_data;

  assign head_word   = entry_word[read_pointer];
  assign head_marker = entry_marker[read_pointer];
  assign head_data   = entry_data[read_pointer];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (in_valid && write_pointer == 4'(index)) begin
        entry_word[index]   <= in_word;
        entry_marker[index] <= in_marker;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid && in_word && write_pointer == 4'(index)) begin
        entry_data[index] <= in_data;
      end
    end
  end

  // Batch state
  logic       open;
  logic [6:0] written;
  logic       late_marker;

  // Head decision
  logic       head_ready;
  logic       write_word;
  logic       take_marker;
  logic       pop;
  logic       last_word;
  logic       close;
  logic       close_flush;
  logic       marker_only;
  logic [6:0] close_words;

  assign head_ready  = used != 5'd0 && !late_marker;
  assign write_word  = head_ready && head_word && (open || fill_start);
  assign take_marker = head_ready && !head_word;
  assign pop         = write_word || take_marker;
  assign last_word   = write_word && written == 7'd63;
  assign close_flush = (write_word && head_marker && !last_word) || (take_marker && written != 7'd0);
  assign close       = last_word || close_flush;
  assign marker_only = late_marker || (take_marker && written == 7'd0);
  assign close_words = write_word ? written + 7'd1 : written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      used          <= 5'd0;
      open          <= 1'b1;
      written       <= 7'd0;
      late_marker   <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      used <= used + {4'd0, in_valid} - {4'd0, pop};

      if (close) begin
        open <= 1'b0;
      end else if (fill_start) begin
        open <= 1'b1;
      end

      if (close) begin
        written <= 7'd0;
      end else if (write_word) begin
        written <= written + 7'd1;
      end

      // A marker that comes with the 64th word closes nothing, so it is
      // reported on its own in the next cycle.
      late_marker <= last_word && head_marker;
    end
  end

  // Buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_en <= 1'b0;
    end else begin
      fill_en <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      fill_addr <= written[5:0];
      fill_data <= head_data;
    end
  end

  // Batch reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_closed <= 1'b0;
      fill_marker <= 1'b0;
    end else begin
      fill_closed <= close;
      fill_marker <= marker_only;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      fill_words <= close_words;
      fill_flush <= close_flush;
    end
  end

  // Blocks in flight
  logic [4:0] blocks;
  logic [4:0] marked_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks        <= 5'd0;
      marked_blocks <= 5'd0;
    end else begin
      blocks        <= blocks + {4'd0, block_enter} - {4'd0, pop};
      marked_blocks <= marked_blocks + {4'd0, block_marker} - {4'd0, pop && head_marker};
    end
  end

  // Room. Up to 32 records can still arrive after in_room falls (the carry, the
  // input register, the beat at the port and five more beats). They make at most
  // eight blocks, plus one partial block cut by the single flush marker that the
  // top can have in flight, so nine entries stay spare. While the batch is open
  // and no marker is on its way, the words that it will still take need no entry.
  logic [4:0] pending;
  logic [6:0] pending_open;
  logic       batch_room;

  assign pending      = blocks + {4'd0, block_enter};
  assign pending_open = {2'd0, pending} + written;
  assign batch_room   = open && marked_blocks == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_room <= 1'b0;
    end else if (batch_room) begin
      in_room <= pending_open <= 7'(DEPTH + 64 - 9);
    end else begin
      in_room <= pending <= 5'(DEPTH - 9);
    end
  end

  // Idle rises one cycle late and falls on time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_idle <= 1'b0;
    end else begin
      front_idle <= !arrival && !intake_busy && blocks == 5'd0 && !late_marker;
    end
  end

endmodule
