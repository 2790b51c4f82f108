`timescale 1ns/1ps

// Four-state check that no control output of sae is unknown once the resets have acted
module xsim_tb;

  localparam int PORTS = 8;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  // pclk starts off the clk grid, so that no two edges coincide
  initial begin
    #2.3;
    forever #5.0 pclk = ~pclk;
  end

  // Ports
  logic rst_n;
  logic presetn;
  logic host_valid;
  logic host_ready;
  logic [3:0] host_keep;
  logic [255:0] host_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_last;
  logic [27:0] req_addr [PORTS];
  logic [15:0] req_mask [PORTS];
  logic [255:0] req_data [PORTS];
  logic [PORTS-1:0] req_credit;

`define XSIM_PORT(n) \
    .req``n``_valid (req_valid[n]), \
    .req``n``_last (req_last[n]), \
    .req``n``_addr (req_addr[n]), \
    .req``n``_mask (req_mask[n]), \
    .req``n``_data (req_data[n]), \
    .req``n``_credit (req_credit[n])

  sae dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_keep (host_keep),
    .host_data (host_data),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    `XSIM_PORT(0),
    `XSIM_PORT(1),
    `XSIM_PORT(2),
    `XSIM_PORT(3),
    `XSIM_PORT(4),
    `XSIM_PORT(5),
    `XSIM_PORT(6),
    `XSIM_PORT(7)
  );

`undef XSIM_PORT

  // Unknown control outputs, judged on both clock edges
  localparam int CONTROLS = 3 + 2 * PORTS;

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];
  int unknown_edges [CONTROLS];
  realtime first_unknown [CONTROLS];
  bit checking = 1'b0;
  int unknowns = 0;
  int checked_edges = 0;

  assign control = {req_last, req_valid, apb_pslverr, apb_pready, host_ready};

  initial begin
    control_name[0] = "host_ready";
    control_name[1] = "apb_pready";
    control_name[2] = "apb_pslverr";
    for (int port = 0; port < PORTS; port++) begin
      control_name[3 + port] = $sformatf("req%0d_valid", port);
      control_name[3 + PORTS + port] = $sformatf("req%0d_last", port);
    end
    foreach (unknown_edges[i]) unknown_edges[i] = 0;
  end

  always @(clk) begin
    if (checking) begin
      checked_edges++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_edges[i] == 0) first_unknown[i] = $realtime;
          unknown_edges[i]++;
          unknowns++;
        end
      end
    end
  end

  // Traffic seen
  int request_beats = 0;
  int beats_accepted = 0;

  always @(posedge clk) begin
    if (checking) begin
      for (int port = 0; port < PORTS; port++) begin
        if (req_valid[port] === 1'b1) request_beats++;
      end
      if (host_valid === 1'b1 && host_ready === 1'b1) beats_accepted++;
    end
  end

  // Host beats with keys spread over the tiles
  bit [31:0] random_state = 32'h1d872b41;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic host_beat();
    bit [255:0] data;
    int waited;
    for (int lane = 0; lane < 4; lane++) data[64*lane +: 64] = {random_word() & 32'h0000_0FFF, random_word()};
    @(negedge clk);
    host_valid = 1'b1;
    host_keep = 4'(random_word()) | 4'b0001;
    host_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (host_ready !== 1'b1 && waited < 2000);
    @(negedge clk);
    host_valid = 1'b0;
    host_keep = 4'b0000;
  endtask

  // APB master
  int apb_completed = 0;

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    rdata = apb_prdata;
    if (apb_pready === 1'b1) apb_completed++;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Sequence
  initial begin
    bit [31:0] data;
    int polls;

    rst_n = 1'b0;
    presetn = 1'b0;
    host_valid = 1'b0;
    host_keep = '0;
    host_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    req_credit = '0;

    // Both resets for their minimum length, released apart
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        checking = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // Idle
    repeat (300) @(posedge clk);

    // Register reads and a little host traffic
    apb_access(0, 12'h008, 0, data);
    apb_access(0, 12'h000, 0, data);
    repeat (24) host_beat();
    repeat (20) @(posedge clk);

    // Flush and wait for it
    apb_access(1, 12'h004, 1, data);
    polls = 0;
    do begin
      apb_access(0, 12'h004, 0, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 40);

    repeat (200) @(posedge clk);
    apb_access(0, 12'h010, 0, data);
    repeat (20) @(posedge clk);

    for (int i = 0; i < CONTROLS; i++)
      if (unknown_edges[i] != 0)
        $display("XSIM unknown %-12s on %0d edges, first at %0.1f ns", control_name[i], unknown_edges[i], first_unknown[i]);
    $display("XSIM edges %0d, unknowns %0d, beats accepted %0d, request beats %0d, APB transfers %0d",
             checked_edges, unknowns, beats_accepted, request_beats, apb_completed);
    if (unknowns != 0) $display("XSIM FAIL: %0d unknown control outputs", unknowns);
    else if (beats_accepted == 0 || request_beats == 0 || apb_completed < 4) $display("XSIM FAIL: too little traffic to judge");
    else $display("XSIM PASS");
    $finish;
  end

endmodule
