diff -ruN a/model/rse_model.py b/model/rse_model.py
--- a/model/rse_model.py
+++ b/model/rse_model.py
@@ -30,6 +30,7 @@
 COUNTERS = ["frames_ok", "frames_crc", "frames_dup", "frames_bad", "frames_gap",
             "pkts_in", "drop_pool", "drop_quota", "drop_alloc", "drop_length",
             "pkts_out", "frames_out"]
+COUNTER_MAX = 0xFFFF_FFFF
 
 
 # ----------------------------------------------------------------------
@@ -306,6 +307,13 @@
         self.skip = 0
 
 
+class Counters(dict):
+    """Event counters, which stop at COUNTER_MAX until cleared (release 1.1)."""
+
+    def __setitem__(self, key, value):
+        super().__setitem__(key, min(value, COUNTER_MAX))
+
+
 class Receiver:
     """Frame checks (specification section 5) and packet extraction (section 6)."""
 
@@ -314,7 +322,7 @@
         self.queue_base = queue_base
         self.num_ctx = num_ctx
         self.contexts = {}
-        self.counters = dict.fromkeys(COUNTERS, 0)
+        self.counters = Counters.fromkeys(COUNTERS, 0)
         self.packets = []
 
     def reset(self):
diff -ruN a/rtl/rse_regs.sv b/rtl/rse_regs.sv
--- a/rtl/rse_regs.sv
+++ b/rtl/rse_regs.sv
@@ -146,13 +146,16 @@
   end
 
   // Each counter steps in two halves, the upper one on the lower one's
-  // carry, so that no 32-bit carry chain lies in one cycle.
+  // carry, so that no 32-bit carry chain lies in one cycle. A counter at
+  // 0xFFFF_FFFF takes no step, so it holds there until it is cleared.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic clear;
+    logic step;
     logic carry;
 
     assign clear = counter_write & (access_addr == counter_word(i));
-    assign carry = event_seen[i] & (&count[i][15:0]);
+    assign step  = event_seen[i] & ~(&count[i]);
+    assign carry = step & (&count[i][15:0]);
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -160,7 +163,7 @@
       end else if (clear) begin
         count[i] <= {31'd0, event_seen[i]};
       end else begin
-        count[i][15:0]  <= count[i][15:0] + {15'd0, event_seen[i]};
+        count[i][15:0]  <= count[i][15:0] + {15'd0, step};
         count[i][31:16] <= count[i][31:16] + {15'd0, carry};
       end
     end
diff -ruN a/tests/unit/rse_regs_sat_tb.sv b/tests/unit/rse_regs_sat_tb.sv
--- a/tests/unit/rse_regs_sat_tb.sv
+++ b/tests/unit/rse_regs_sat_tb.sv
@@ -0,0 +1,509 @@
+// ======================================================================
+// rse_regs_sat_tb.sv  saturating event counter unit testbench
+// ======================================================================
+
+`timescale 1ns/1ps
+
+module rse_regs_sat_tb;
+
+  localparam int          NUM_CTX     = 8;
+  localparam int          INIT_CYCLES = 64;
+  localparam int          COUNTERS    = 25;
+  localparam logic [1:0]  OKAY        = 2'b00;
+  localparam logic [31:0] COUNT_MAX   = 32'hFFFF_FFFF;
+
+  // ====================================================================
+  // Clocks and resets
+  // ====================================================================
+
+  // Both clocks come from one process, so every cfg_clk edge falls in the
+  // same time step as a core_clk edge, as at the block's pins.
+  logic core_clk = 1'b0;
+  logic cfg_clk  = 1'b0;
+
+  initial begin
+    forever begin
+      #4.1665;
+      core_clk = 1'b1;
+      cfg_clk  = ~cfg_clk;
+      #4.1665;
+      core_clk = 1'b0;
+    end
+  end
+
+  logic core_rst_raw_n = 1'b0;
+  logic cfg_rst_raw_n  = 1'b0;
+  logic core_rst_n;
+  logic cfg_rst_n;
+
+  rse_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
+    .clk       (core_clk),
+    .rst_n_in  (core_rst_raw_n),
+    .test_mode (1'b0),
+    .rst_n_out (core_rst_n)
+  );
+
+  rse_reset_sync #(.SYNC_ASSERT(1'b1)) u_cfg_reset (
+    .clk       (cfg_clk),
+    .rst_n_in  (cfg_rst_raw_n),
+    .test_mode (1'b0),
+    .rst_n_out (cfg_rst_n)
+  );
+
+  // ====================================================================
+  // Core side stand-ins
+  // ====================================================================
+
+  logic                init_done;
+  int                  init_count;
+  logic [COUNTERS-1:0] event_drive = '0;
+  logic [COUNTERS-1:0] event_armed = '0;
+  logic [COUNTERS-1:0] events;
+  logic [159:0]        quota;
+
+  assign events = event_drive | event_armed;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      init_count <= 0;
+      init_done  <= 1'b0;
+    end else if (init_count == INIT_CYCLES - 1) begin
+      init_done <= 1'b1;
+    end else begin
+      init_count <= init_count + 1;
+    end
+  end
+
+  // ====================================================================
+  // Units under test
+  // ====================================================================
+
+  logic        axi_awvalid = 1'b0;
+  logic        axi_awready;
+  logic [11:0] axi_awaddr  = '0;
+  logic        axi_wvalid  = 1'b0;
+  logic        axi_wready;
+  logic [31:0] axi_wdata   = '0;
+  logic [3:0]  axi_wstrb   = '0;
+  logic        axi_bvalid;
+  logic        axi_bready  = 1'b0;
+  logic [1:0]  axi_bresp;
+  logic        axi_arvalid = 1'b0;
+  logic        axi_arready;
+  logic [11:0] axi_araddr  = '0;
+  logic        axi_rvalid;
+  logic        axi_rready  = 1'b0;
+  logic [31:0] axi_rdata;
+  logic [1:0]  axi_rresp;
+
+  logic        req_toggle;
+  logic        req_write;
+  logic [11:2] req_addr;
+  logic [31:0] req_wdata;
+  logic [3:0]  req_wstrb;
+  logic        ack_toggle;
+  logic [31:0] ack_rdata;
+  logic        core_busy;
+  logic        cfg_busy;
+
+  rse_regs #(.NUM_CTX(NUM_CTX)) u_regs (
+    .clk           (core_clk),
+    .rst_n         (core_rst_n),
+    .req_toggle    (req_toggle),
+    .req_write     (req_write),
+    .req_addr      (req_addr),
+    .req_wdata     (req_wdata),
+    .req_wstrb     (req_wstrb),
+    .cfg_busy      (cfg_busy),
+    .ack_toggle    (ack_toggle),
+    .ack_rdata     (ack_rdata),
+    .core_busy     (core_busy),
+    .init_done     (init_done),
+    .aligned       (1'b1),
+    .lane_overflow (4'b0000),
+    .pool_free     (10'd512),
+    .queue_cells   (160'd0),
+    .fwd_events    (events[11:0]),
+    .ret_events    (events[23:12]),
+    .ev_realign    (events[24]),
+    .quota         (quota)
+  );
+
+  rse_axi_slave u_axi (
+    .clk         (cfg_clk),
+    .rst_n       (cfg_rst_n),
+    .axi_awvalid (axi_awvalid),
+    .axi_awready (axi_awready),
+    .axi_awaddr  (axi_awaddr[11:2]),
+    .axi_wvalid  (axi_wvalid),
+    .axi_wready  (axi_wready),
+    .axi_wdata   (axi_wdata),
+    .axi_wstrb   (axi_wstrb),
+    .axi_bvalid  (axi_bvalid),
+    .axi_bready  (axi_bready),
+    .axi_bresp   (axi_bresp),
+    .axi_arvalid (axi_arvalid),
+    .axi_arready (axi_arready),
+    .axi_araddr  (axi_araddr[11:2]),
+    .axi_rvalid  (axi_rvalid),
+    .axi_rready  (axi_rready),
+    .axi_rdata   (axi_rdata),
+    .axi_rresp   (axi_rresp),
+    .req_toggle  (req_toggle),
+    .req_write   (req_write),
+    .req_addr    (req_addr),
+    .req_wdata   (req_wdata),
+    .req_wstrb   (req_wstrb),
+    .ack_toggle  (ack_toggle),
+    .ack_rdata   (ack_rdata),
+    .core_busy   (core_busy),
+    .cfg_busy    (cfg_busy)
+  );
+
+  // ====================================================================
+  // Checks and reference counts
+  // ====================================================================
+
+  int errors = 0;
+  int checks = 0;
+
+  task automatic check(input bit condition, input string message);
+    checks++;
+    if (!condition) begin
+      errors++;
+      $error("%s", message);
+    end
+  endtask
+
+  logic [31:0] count_model [COUNTERS];
+
+  function automatic logic [11:0] counter_addr(input int n);
+    if (n < 12) begin
+      return 12'(12'h100 + 4 * n);
+    end else if (n < 24) begin
+      return 12'(12'h140 + 4 * (n - 12));
+    end
+    return 12'h180;
+  endfunction
+
+  function automatic string counter_name(input int n);
+    string names [12] = '{"frames_ok", "frames_crc", "frames_dup", "frames_bad", "frames_gap", "pkts_in",
+                          "drop_pool", "drop_quota", "drop_alloc", "drop_length", "pkts_out", "frames_out"};
+    if (n < 12) begin
+      return $sformatf("forward %s (0x%03h)", names[n], counter_addr(n));
+    end else if (n < 24) begin
+      return $sformatf("return %s (0x%03h)", names[n - 12], counter_addr(n));
+    end
+    return $sformatf("lane_realign (0x%03h)", counter_addr(n));
+  endfunction
+
+  function automatic logic [31:0] saturate(input logic [31:0] value, input int steps);
+    logic [32:0] sum;
+    sum = {1'b0, value} + 33'(steps);
+    return sum > {1'b0, COUNT_MAX} ? COUNT_MAX : sum[31:0];
+  endfunction
+
+  function automatic string diagnosis(input logic [31:0] data, input logic [31:0] expected);
+    if (expected == COUNT_MAX && data < 32'h0001_0000) begin
+      return ", the counter wrapped past 0xFFFF_FFFF instead of stopping";
+    end else if (expected == COUNT_MAX && data != COUNT_MAX) begin
+      return ", the counter is not held at 0xFFFF_FFFF";
+    end
+    return "";
+  endfunction
+
+  // An armed counter gets its event in the cycle that its access reaches
+  // the core, so the increment and the access land on the same edge.
+  int armed_counter = -1;
+
+  always @(negedge core_clk) begin
+    event_armed = '0;
+    if (armed_counter >= 0 && u_regs.new_request) begin
+      event_armed[armed_counter] = 1'b1;
+      armed_counter = -1;
+    end
+  end
+
+  // ====================================================================
+  // AXI4-Lite master
+  // ====================================================================
+
+  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
+                           output logic [1:0] resp);
+    #1;
+    axi_awvalid = 1'b1;
+    axi_awaddr  = addr;
+    axi_wvalid  = 1'b1;
+    axi_wdata   = data;
+    axi_wstrb   = strb;
+    fork
+      begin
+        do begin
+          @(posedge cfg_clk);
+        end while (!axi_awready);
+        #1;
+        axi_awvalid = 1'b0;
+      end
+      begin
+        do begin
+          @(posedge cfg_clk);
+        end while (!axi_wready);
+        #1;
+        axi_wvalid = 1'b0;
+      end
+    join
+    axi_bready = 1'b1;
+    do begin
+      @(posedge cfg_clk);
+    end while (!axi_bvalid);
+    resp = axi_bresp;
+    #1;
+    axi_bready = 1'b0;
+  endtask
+
+  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
+    #1;
+    axi_arvalid = 1'b1;
+    axi_araddr  = addr;
+    do begin
+      @(posedge cfg_clk);
+    end while (!axi_arready);
+    #1;
+    axi_arvalid = 1'b0;
+    axi_rready  = 1'b1;
+    do begin
+      @(posedge cfg_clk);
+    end while (!axi_rvalid);
+    resp = axi_rresp;
+    data = axi_rdata;
+    #1;
+    axi_rready = 1'b0;
+  endtask
+
+  // ====================================================================
+  // Counter steps
+  // ====================================================================
+
+  task automatic expect_count(input int n, input string step);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    axi_read(counter_addr(n), data, resp);
+    check(resp == OKAY, $sformatf("%s %s: read answered %b", counter_name(n), step, resp));
+    check(data == count_model[n], $sformatf("%s %s: read 0x%08h, expected 0x%08h%s", counter_name(n), step,
+                                            data, count_model[n], diagnosis(data, count_model[n])));
+  endtask
+
+  task automatic write_counter(input int n, input logic [31:0] data, input logic [3:0] strb, input bit armed,
+                               input string step);
+    logic [1:0] resp;
+    if (armed) begin
+      armed_counter = n;
+    end
+    axi_write(counter_addr(n), data, strb, resp);
+    check(resp == OKAY, $sformatf("%s %s: write answered %b", counter_name(n), step, resp));
+    check(armed_counter == -1, $sformatf("%s %s: armed event never fired", counter_name(n), step));
+    armed_counter = -1;
+  endtask
+
+  // Events for the given number of back-to-back cycles, then two edges for
+  // the registered event to reach the counter.
+  task automatic pulse_events(input int n, input int length);
+    @(negedge core_clk);
+    event_drive[n] = 1'b1;
+    repeat (length) @(negedge core_clk);
+    event_drive[n] = 1'b0;
+    count_model[n] = saturate(count_model[n], length);
+    repeat (2) @(posedge core_clk);
+  endtask
+
+  // Preset method: u_regs.count is forced as a whole for exactly one core
+  // cycle, from one falling edge to the next, with no event or access
+  // pending. The counter flops load the forced value at the rising edge
+  // inside the window and keep it after the release, so the next step is
+  // computed from it. Verilator rejects a force with a variable index, so
+  // the forced image is the live vector with only counter n replaced.
+  logic [COUNTERS-1:0][31:0] preset_image;
+
+  task automatic preset(input int n, input logic [31:0] value);
+    @(negedge core_clk);
+    check(events == '0, $sformatf("%s: event pending at the preset", counter_name(n)));
+    preset_image    = u_regs.count;
+    preset_image[n] = value;
+    force u_regs.count = preset_image;
+    @(negedge core_clk);
+    release u_regs.count;
+    count_model[n] = value;
+    expect_count(n, $sformatf("after a preset to 0x%08h", value));
+  endtask
+
+  // ====================================================================
+  // Tests
+  // ====================================================================
+
+  // Steps to the top one at a time and in one burst, then holds
+  task automatic test_stop(input int n);
+    preset(n, 32'hFFFF_FFFD);
+    pulse_events(n, 1);
+    expect_count(n, "one event from 0xFFFF_FFFD");
+    pulse_events(n, 1);
+    expect_count(n, "one event from 0xFFFF_FFFE");
+    pulse_events(n, 1);
+    expect_count(n, "one event at 0xFFFF_FFFF");
+    pulse_events(n, 1);
+    pulse_events(n, 1);
+    expect_count(n, "two spaced events at 0xFFFF_FFFF");
+    pulse_events(n, 7);
+    expect_count(n, "seven back-to-back events at 0xFFFF_FFFF");
+
+    preset(n, 32'hFFFF_FFFD);
+    pulse_events(n, 5);
+    expect_count(n, "five back-to-back events from 0xFFFF_FFFD");
+  endtask
+
+  // A clear from the top gives 0 and counting restarts
+  task automatic test_clear(input int n);
+    logic [3:0] strobes [6] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b0110};
+    logic [3:0] strb        = strobes[n % 6];
+    logic [31:0] data       = (n % 2 == 0) ? $urandom : COUNT_MAX;
+
+    check(count_model[n] == COUNT_MAX, $sformatf("%s: clear test not started from the top", counter_name(n)));
+    write_counter(n, data, strb, 0, $sformatf("clear with strobes %b", strb));
+    count_model[n] = '0;
+    expect_count(n, $sformatf("after a clear with strobes %b from 0xFFFF_FFFF", strb));
+    pulse_events(n, 1);
+    expect_count(n, "first event after the clear");
+    pulse_events(n, 1);
+    expect_count(n, "second event after the clear");
+  endtask
+
+  // An event in the cycle of the clear from the top leaves 1
+  task automatic test_clear_with_event(input int n);
+    preset(n, 32'hFFFF_FFFE);
+    pulse_events(n, 3);
+    expect_count(n, "three back-to-back events from 0xFFFF_FFFE");
+    write_counter(n, 32'h0, 4'b1111, 1, "clear at 0xFFFF_FFFF with an event in its cycle");
+    count_model[n] = 32'd1;
+    expect_count(n, "after a clear at 0xFFFF_FFFF with an event in its cycle");
+    pulse_events(n, 1);
+    expect_count(n, "one event after the clear with an event");
+  endtask
+
+  // Reads while events keep arriving
+  task automatic test_read_saturated(input int n);
+    logic [31:0] data;
+    logic [1:0]  resp;
+
+    // a read in the increment cycle returns the count before it
+    preset(n, 32'hFFFF_FFFE);
+    armed_counter = n;
+    axi_read(counter_addr(n), data, resp);
+    check(armed_counter == -1, $sformatf("%s: armed event never fired on a read", counter_name(n)));
+    check(resp == OKAY && data == 32'hFFFF_FFFE,
+          $sformatf("%s read in the increment cycle from 0xFFFF_FFFE: read 0x%08h, expected 0xFFFF_FFFE",
+                    counter_name(n), data));
+    count_model[n] = COUNT_MAX;
+    expect_count(n, "after the read in the increment cycle");
+
+    @(negedge core_clk);
+    event_drive[n] = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      armed_counter = (i == 1) ? n : -1;
+      axi_read(counter_addr(n), data, resp);
+      check(resp == OKAY && data == COUNT_MAX,
+            $sformatf("%s read %0d under continuous events: read 0x%08h, expected 0xFFFF_FFFF%s",
+                      counter_name(n), i, data, diagnosis(data, COUNT_MAX)));
+    end
+    armed_counter = -1;
+    @(negedge core_clk);
+    event_drive[n] = 1'b0;
+    repeat (2) @(posedge core_clk);
+    expect_count(n, "after continuous events stopped");
+  endtask
+
+  // Carry into the upper half below the top
+  task automatic test_carry(input int n);
+    preset(n, 32'h0000_FFFF);
+    pulse_events(n, 1);
+    expect_count(n, "one event from 0x0000_FFFF");
+    preset(n, 32'hFFFE_FFFF);
+    pulse_events(n, 1);
+    expect_count(n, "one event from 0xFFFE_FFFF");
+    preset(n, 32'hFFFE_FFFE);
+    pulse_events(n, 3);
+    expect_count(n, "three back-to-back events from 0xFFFE_FFFE");
+  endtask
+
+  // A write with no strobe bit set does not clear, with or without an event
+  task automatic test_no_strobe(input int n);
+    preset(n, 32'hFFFF_FFFE);
+    pulse_events(n, 2);
+    expect_count(n, "two back-to-back events from 0xFFFF_FFFE");
+    write_counter(n, 32'h0, 4'b0000, 0, "write without strobes at 0xFFFF_FFFF");
+    expect_count(n, "after a write without strobes at 0xFFFF_FFFF");
+    write_counter(n, 32'h0, 4'b0000, 1, "write without strobes at 0xFFFF_FFFF with an event in its cycle");
+    expect_count(n, "after a write without strobes at 0xFFFF_FFFF with an event in its cycle");
+  endtask
+
+  // A distinct count per counter for the closing sweep
+  task automatic leave_count(input int n);
+    write_counter(n, 32'h0, 4'b1000, 0, "clear before the closing sweep");
+    count_model[n] = '0;
+    pulse_events(n, n + 1);
+  endtask
+
+  task automatic sweep(input string step);
+    for (int n = 0; n < COUNTERS; n++) begin
+      expect_count(n, step);
+    end
+  endtask
+
+  // ====================================================================
+  // Sequence
+  // ====================================================================
+
+  initial begin
+    #1ms;
+    $error("watchdog expired");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  initial begin
+    for (int n = 0; n < COUNTERS; n++) begin
+      count_model[n] = '0;
+    end
+
+    repeat (8) @(posedge core_clk);
+    #1;
+    core_rst_raw_n = 1'b1;
+    cfg_rst_raw_n  = 1'b1;
+    while (core_busy || !cfg_rst_n) begin
+      @(posedge cfg_clk);
+    end
+    repeat (2) @(posedge cfg_clk);
+    sweep("after reset");
+
+    for (int n = 0; n < COUNTERS; n++) begin
+      test_stop(n);
+      test_clear(n);
+      test_clear_with_event(n);
+      test_read_saturated(n);
+      test_carry(n);
+      test_no_strobe(n);
+      leave_count(n);
+      $display("%s done, checks %0d, errors %0d", counter_name(n), checks, errors);
+    end
+
+    // every counter keeps its own last value
+    sweep("in the closing sweep");
+
+    $display("checks %0d, errors %0d", checks, errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/unit/rse_regs_tb.sv b/tests/unit/rse_regs_tb.sv
--- a/tests/unit/rse_regs_tb.sv
+++ b/tests/unit/rse_regs_tb.sv
@@ -460,7 +460,7 @@
     event_drive[n] = 1'b1;
     repeat (length) @(negedge core_clk);
     event_drive[n] = 1'b0;
-    count_model[n] = count_model[n] + 32'(length);
+    count_model[n] = 33'(count_model[n]) + 33'(length) > 33'hFFFF_FFFF ? 32'hFFFF_FFFF : count_model[n] + 32'(length);
     repeat (2) @(posedge core_clk);
   endtask
 
@@ -562,7 +562,7 @@
     count_model[16] = 32'd1;
     read_check(counter_addr(16));
 
-    // counters wrap at 32 bits
+    // counters stop at 0xFFFF_FFFF
     @(negedge core_clk);
     force u_regs.count[7] = 32'hFFFF_FFFE;
     @(negedge core_clk);
