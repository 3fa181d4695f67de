// ======================================================================
// rse_fourstate_tb.sv  control outputs known after reset
// ======================================================================

`timescale 1ns/1ps

module rse_fourstate_tb;

  // ====================================================================
  // Run settings
  // ====================================================================

  localparam real CORE_NS      = 8.333;
  localparam real RX_NS        = 8.331;
  localparam real SETTLE       = 0.001;
  localparam int  RESET_CYCLES = 32;
  localparam int  RUN_CYCLES   = 1200;
  localparam int  WAIT_CYCLES  = 200;
  localparam int  BUILD_CYCLES = 700;

  // The cfg_clk reset synchronizer is the slowest to release: two cfg_clk
  // edges, which fall on up to four core_clk edges after the release.
  localparam int  SYNC_CYCLES  = 4;

  localparam logic [17:0] W_IDLE  = 18'h3BCBC;
  localparam logic [17:0] W_ALIGN = 18'h37C7C;

  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_STATUS  = 12'h004;
  localparam logic [11:0] A_QUOTA   = 12'h040;
  localparam logic [31:0] ID_VALUE  = 32'h52534501;

  localparam int CONTROLS  = 11;
  localparam int QUALIFIED = 7;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [3:0]  rx_clk = 4'b0000;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [3:0]  rx_rst_n = 4'b0000;

  logic [17:0] lane_word [4];

  logic        radio_in_valid = 1'b0;
  logic        radio_in_ready;
  logic [31:0] radio_in_data = '0;
  logic        radio_in_last = 1'b0;
  logic        radio_out_valid;
  logic        radio_out_ready = 1'b1;
  logic [31:0] radio_out_data;
  logic        radio_out_last;
  logic        bb_valid;
  logic        bb_ready = 1'b1;
  logic [63:0] bb_data;
  logic        bb_start;
  logic        bb_end;
  logic [3:0]  bb_bytes;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  rse dut (
    .lane0_data      (lane_word[0][15:0]),
    .lane0_k         (lane_word[0][17:16]),
    .rx_clk0         (rx_clk[0]),
    .lane1_data      (lane_word[1][15:0]),
    .lane1_k         (lane_word[1][17:16]),
    .rx_clk1         (rx_clk[1]),
    .lane2_data      (lane_word[2][15:0]),
    .lane2_k         (lane_word[2][17:16]),
    .rx_clk2         (rx_clk[2]),
    .lane3_data      (lane_word[3][15:0]),
    .lane3_k         (lane_word[3][17:16]),
    .rx_clk3         (rx_clk[3]),
    .radio_in_valid  (radio_in_valid),
    .radio_in_ready  (radio_in_ready),
    .radio_in_data   (radio_in_data),
    .radio_in_last   (radio_in_last),
    .radio_out_valid (radio_out_valid),
    .radio_out_ready (radio_out_ready),
    .radio_out_data  (radio_out_data),
    .radio_out_last  (radio_out_last),
    .bb_valid        (bb_valid),
    .bb_ready        (bb_ready),
    .bb_data         (bb_data),
    .bb_start        (bb_start),
    .bb_end          (bb_end),
    .bb_bytes        (bb_bytes),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .rx_rst0_n       (rx_rst_n[0]),
    .rx_rst1_n       (rx_rst_n[1]),
    .rx_rst2_n       (rx_rst_n[2]),
    .rx_rst3_n       (rx_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  // cfg_clk toggles in the same step as every core_clk rise, so that both
  // domains see their edges before any register of either one updates.
  initial begin
    for (longint edge_count = 1; ; edge_count++) begin
      #(edge_count * CORE_NS / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (core_clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  // rx clocks start at staggered phases
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      for (longint edge_count = 1; ; edge_count++) begin
        #(0.7 + 2.1 * lane + edge_count * RX_NS / 2.0 - $realtime);
        rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  // ====================================================================
  // Idle lanes
  // ====================================================================

  // IDLE words with an ALIGN every 128, driven at the falling edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int unsigned word_count = 0;

    initial begin
      lane_word[lane] = W_IDLE;
    end

    always @(negedge rx_clk[lane]) begin
      word_count      <= word_count + 1;
      lane_word[lane] <= (word_count % 128 == 127) ? W_ALIGN : W_IDLE;
    end
  end

  // ====================================================================
  // Output check
  // ====================================================================

  string      control_name [CONTROLS];
  string      qualified_name [QUALIFIED];
  bit         control_miss [CONTROLS];
  bit         qualified_miss [QUALIFIED];
  bit         qualified_note [QUALIFIED];
  logic       checking = 1'b0;
  int         core_cycle = 0;
  int         checked_edges = 0;
  int         release_cycle = 0;
  int         misses = 0;
  int         access_errors = 0;
  bit         finished = 1'b0;
  logic [1:0] response;

  initial begin
    control_name[0]  = "radio_in_ready";
    control_name[1]  = "radio_out_valid";
    control_name[2]  = "bb_valid";
    control_name[3]  = "axi_awready";
    control_name[4]  = "axi_wready";
    control_name[5]  = "axi_bvalid";
    control_name[6]  = "axi_bresp";
    control_name[7]  = "axi_arready";
    control_name[8]  = "axi_rvalid";
    control_name[9]  = "axi_rresp";
    control_name[10] = "scan_out";

    qualified_name[0] = "radio_out_data";
    qualified_name[1] = "radio_out_last";
    qualified_name[2] = "bb_data";
    qualified_name[3] = "bb_start";
    qualified_name[4] = "bb_end";
    qualified_name[5] = "bb_bytes";
    qualified_name[6] = "axi_rdata";
  end

  function automatic logic [63:0] control_value(input int index);
    case (index)
      0:       return 64'(radio_in_ready);
      1:       return 64'(radio_out_valid);
      2:       return 64'(bb_valid);
      3:       return 64'(axi_awready);
      4:       return 64'(axi_wready);
      5:       return 64'(axi_bvalid);
      6:       return 64'(axi_bresp);
      7:       return 64'(axi_arready);
      8:       return 64'(axi_rvalid);
      9:       return 64'(axi_rresp);
      default: return 64'(scan_out);
    endcase
  endfunction

  // Payload and frame flags count only in the cycles where their valid is
  // high, and a valid that is itself unknown counts as high.
  function automatic logic [64:0] qualified_value(input int index);
    case (index)
      0:       return {radio_out_valid !== 1'b0, 64'(radio_out_data)};
      1:       return {radio_out_valid !== 1'b0, 64'(radio_out_last)};
      2:       return {bb_valid !== 1'b0, bb_data};
      3:       return {bb_valid !== 1'b0, 64'(bb_start)};
      4:       return {bb_valid !== 1'b0, 64'(bb_end)};
      5:       return {bb_valid !== 1'b0, 64'(bb_bytes)};
      default: return {axi_rvalid !== 1'b0, 64'(axi_rdata)};
    endcase
  endfunction

  // A qualified output that is unknown while its valid is low is noted
  // and not counted.
  always @(posedge core_clk) begin
    logic [64:0] qualified;

    #(SETTLE);
    core_cycle++;
    if (checking) begin
      checked_edges++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control_value(index)) && !control_miss[index]) begin
          control_miss[index] = 1'b1;
          misses++;
          $display("MISS  %s unknown at %0.3f ns, core edge %0d after the release",
                   control_name[index], $realtime, core_cycle - release_cycle);
        end
      end
      for (int index = 0; index < QUALIFIED; index++) begin
        qualified = qualified_value(index);
        if (qualified[64] && $isunknown(qualified[63:0]) && !qualified_miss[index]) begin
          qualified_miss[index] = 1'b1;
          misses++;
          $display("MISS  %s unknown with its valid at %0.3f ns, core edge %0d after the release",
                   qualified_name[index], $realtime, core_cycle - release_cycle);
        end
        if (!qualified[64] && $isunknown(qualified[63:0]) && !qualified_note[index]) begin
          qualified_note[index] = 1'b1;
          $display("note  %s unknown while its valid is low, from core edge %0d after the release",
                   qualified_name[index], core_cycle - release_cycle);
        end
      end
    end
  end

  // ====================================================================
  // AXI4-Lite accesses
  // ====================================================================

  // Inputs change and outputs are sampled at a cfg_clk fall, so a valid
  // and ready seen high there are taken at the next rise. Every wait ends
  // after WAIT_CYCLES.
  task automatic timeout(input int cycles, input string label);
    if (cycles >= WAIT_CYCLES) begin
      access_errors++;
      $display("MISS  %s timed out after %0d cfg_clk cycles", label, cycles);
    end
  endtask

  // A bus that has timed out once is left alone.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles = 0;

    data = 'x;
    if (access_errors != 0) begin
      return;
    end
    @(negedge cfg_clk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    while (axi_arready !== 1'b1 && cycles < WAIT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && cycles < WAIT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    data = axi_rdata;
    @(negedge cfg_clk);
    axi_rready = 1'b0;
    timeout(cycles, $sformatf("read of 0x%03h", address));
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    bit aw_taken;
    bit w_taken;

    response = 'x;
    if (access_errors != 0) begin
      return;
    end
    @(negedge cfg_clk);
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'b1111;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    while ((axi_awvalid || axi_wvalid) && cycles < WAIT_CYCLES) begin
      aw_taken = axi_awvalid && axi_awready === 1'b1;
      w_taken  = axi_wvalid && axi_wready === 1'b1;
      @(negedge cfg_clk);
      cycles++;
      if (aw_taken) begin
        axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        axi_wvalid = 1'b0;
      end
    end
    while (axi_bvalid !== 1'b1 && cycles < WAIT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    response = axi_bresp;
    @(negedge cfg_clk);
    axi_bready = 1'b0;
    timeout(cycles, $sformatf("write of 0x%03h", address));
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    logic [31:0] data;

    // resets held with every clock running
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    rx_rst_n   = 4'b1111;
    release_cycle = core_cycle;
    repeat (SYNC_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    $display("check from %0.3f ns, core edge %0d after the release", $realtime, SYNC_CYCLES);

    // free list build, then the register accesses
    while (radio_in_ready !== 1'b1 && core_cycle - release_cycle < BUILD_CYCLES) begin
      @(posedge core_clk);
    end
    $display("radio_in_ready at core edge %0d after the release", core_cycle - release_cycle);
    if (radio_in_ready !== 1'b1) begin
      access_errors++;
      $display("MISS  free list not built within %0d core cycles", BUILD_CYCLES);
    end
    axi_read(A_STATUS, data);
    $display("STATUS 0x%08h", data);
    if (data[0] !== 1'b1) begin
      access_errors++;
      $display("MISS  STATUS.ready not set");
    end
    axi_read(A_ID, data);
    $display("ID 0x%08h", data);
    if (data !== ID_VALUE) begin
      access_errors++;
      $display("MISS  ID reads 0x%08h", data);
    end
    axi_write(A_QUOTA, 32'd512);
    axi_read(A_QUOTA, data);
    $display("QUOTA[0] %0d, write response %b", data, response);
    if (data !== 32'd512 || response !== 2'b00) begin
      access_errors++;
      $display("MISS  QUOTA[0] write and read back");
    end

    // lane alignment status, then idle to the end of the run
    while (core_cycle - release_cycle < RUN_CYCLES - 100) begin
      @(posedge core_clk);
    end
    axi_read(A_STATUS, data);
    $display("STATUS 0x%08h", data);
    while (core_cycle - release_cycle < RUN_CYCLES) begin
      @(posedge core_clk);
    end
    #(SETTLE * 2);
    finished = 1'b1;
    if (misses == 0 && access_errors == 0) begin
      $display("FOURSTATE PASS %0d control and %0d qualified outputs known at %0d core_clk edges",
               CONTROLS, QUALIFIED, checked_edges);
    end else begin
      $display("FOURSTATE MISS %0d outputs unknown, %0d access errors", misses, access_errors);
    end
    $finish(0);
  end

  // watchdog
  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 1000) * CORE_NS);
    if (!finished) begin
      $display("FOURSTATE MISS watchdog at core cycle %0d", core_cycle);
      $finish(0);
    end
  end

endmodule
