// Read scheduler of the merger. Stream A reads runs 0, 2, 4 and stream B
// runs 1, 3, 5 of the source buffer, and each cycle the stream whose queue
// holds fewer words, reads in flight included, gets the read. No key takes
// part in the choice, so the read address never waits on returned data.
module sae_merge_read #(
  parameter int depth = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pass_init,
  input  logic            init_first,
  input  logic [6:0]      init_runs,
  input  logic            reading,
  input  logic            place_ok,
  input  logic [3:0][6:0] head_length,
  output logic [3:0][4:0] lookup_index,
  input  logic [3:0][6:0] lookup_length,
  input  logic            pop_a,
  input  logic            pop_b,
  output logic            mrd_en,
  output logic [5:0]      mrd_addr,
  output logic            arrive,
  output logic            arrive_b,
  output logic [5:0]      arrive_tag,
  output logic            read_issue,
  output logic            done_a,
  output logic            done_b,
  output logic            exhausted_a,
  output logic            exhausted_b
);

  localparam int CountBits = $clog2(depth + 1);

  logic                 first_pass;
  logic [6:0]           runs;
  logic [5:0]           address_a;
  logic [5:0]           address_b;
  logic [6:0]           remain_a;
  logic [6:0]           remain_b;
  logic [4:0]           pair_a;
  logic [4:0]           pair_b;
  logic [6:0]           skip_a;
  logic [6:0]           skip_b;
  logic [6:0]           next_a;
  logic [6:0]           next_b;
  logic [CountBits-1:0] count_a;
  logic [CountBits-1:0] count_b;
  logic                 issue_b;
  logic                 last_b;
  logic [5:0]           issue_tag;

  // run lengths, all one in the first pass
  logic [3:0][6:0] head;
  logic [3:0][6:0] lookup;

  for (genvar port = 0; port < 4; port++) begin : g_length
    assign head[port] = init_first ? 7'd1 : head_length[port];
    assign lookup[port] = first_pass ? 7'd1 : lookup_length[port];
  end

  // lengths of the runs after the next pair boundary of each stream
  logic [6:0] twice_a;
  logic [6:0] twice_b;

  assign twice_a = {1'b0, pair_a, 1'b0};
  assign twice_b = {1'b0, pair_b, 1'b0};
  assign lookup_index[0] = 5'(twice_a + 7'd3);
  assign lookup_index[1] = 5'(twice_a + 7'd4);
  assign lookup_index[2] = 5'(twice_b + 7'd4);
  assign lookup_index[3] = 5'(twice_b + 7'd5);

  // stream choice
  logic can_a;
  logic can_b;
  logic pick_a;
  logic pick_b;
  logic end_a;
  logic end_b;

  assign can_a = reading && !done_a && count_a < CountBits'(depth) && place_ok;
  assign can_b = reading && !done_b && count_b < CountBits'(depth) && place_ok;
  assign pick_a = can_a && (!can_b || count_a < count_b || (count_a == count_b && !last_b));
  assign pick_b = can_b && !pick_a;
  assign end_a = remain_a == 7'd1;
  assign end_b = remain_b == 7'd1;
  assign read_issue = pick_a || pick_b;

  // stream A pointer
  always_ff @(posedge clk) begin
    if (pass_init) begin
      first_pass <= init_first;
      runs <= init_runs;
      address_a <= '0;
      remain_a <= head[0];
      pair_a <= '0;
      skip_a <= head[1];
      next_a <= head[2];
    end else if (pick_a) begin
      if (end_a) begin
        address_a <= 6'(7'(address_a) + 7'd1 + skip_a);
        remain_a <= next_a;
        pair_a <= pair_a + 1'b1;
        skip_a <= lookup[0];
        next_a <= lookup[1];
      end else begin
        address_a <= address_a + 1'b1;
        remain_a <= remain_a - 1'b1;
      end
    end
  end

  // stream B pointer
  always_ff @(posedge clk) begin
    if (pass_init) begin
      address_b <= head[0][5:0];
      remain_b <= head[1];
      pair_b <= '0;
      skip_b <= head[2];
      next_b <= head[3];
    end else if (pick_b) begin
      if (end_b) begin
        address_b <= 6'(7'(address_b) + 7'd1 + skip_b);
        remain_b <= next_b;
        pair_b <= pair_b + 1'b1;
        skip_b <= lookup[2];
        next_b <= lookup[3];
      end else begin
        address_b <= address_b + 1'b1;
        remain_b <= remain_b - 1'b1;
      end
    end
  end

  // stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_a <= 1'b1;
      done_b <= 1'b1;
      last_b <= 1'b0;
      count_a <= '0;
      count_b <= '0;
    end else begin
      if (pass_init) begin
        done_a <= 1'b0;
        done_b <= init_runs < 7'd2;
      end else begin
        if (pick_a && end_a) begin
          done_a <= twice_a + 7'd2 >= runs;
        end
        if (pick_b && end_b) begin
          done_b <= twice_b + 7'd3 >= runs;
        end
      end
      if (pop_a || pop_b) begin
        last_b <= pop_b;
      end
      count_a <= count_a + CountBits'(pick_a) - CountBits'(pop_a);
      count_b <= count_b + CountBits'(pick_b) - CountBits'(pop_b);
    end
  end

  assign exhausted_a = done_a && count_a == '0;
  assign exhausted_b = done_b && count_b == '0;

  // read port and returning tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrd_en <= 1'b0;
      arrive <= 1'b0;
    end else begin
      mrd_en <= read_issue;
      arrive <= mrd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      mrd_addr <= pick_a ? address_a : address_b;
      issue_b <= pick_b;
      issue_tag <= pick_a ? {end_a, pair_a} : {end_b, pair_b};
    end
  end

  always_ff @(posedge clk) begin
    if (mrd_en) begin
      arrive_b <= issue_b;
      arrive_tag <= issue_tag;
    end
  end

endmodule
