--- a/rtl/eca_tap.sv
+++ b/rtl/eca_tap.sv
@@ -34,6 +34,9 @@
   logic        bist_done_seen;
   logic        bist_running;
   logic        tm_done_sync;
+  logic        bist_status_valid;
+  logic        tm_taken;
+  logic        tm_status_done;
 
   eca_tap_ctrl u_ctrl (
     .tck              (tck),
@@ -74,17 +77,37 @@
     end
   end
 
+  // STATUS SEEN BY CAPTURE-DR
+  // The synchronized done bits lag a start or a request by up to three clk
+  // and two tck cycles, so each is masked from the Update-DR that starts a
+  // new run or sequence until that run or sequence ends. A BIST run counts
+  // from its start until done is seen rising (bist_running). The request
+  // that the sequencer has taken up is followed while its done is 0, so
+  // SCAN_CTRL reads done 0 while the request held here differs from it.
+  assign bist_status_valid = bist_done_sync & !bist_running;
+
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tm_taken <= 1'b0;
+    end else if (!tm_done_sync) begin
+      tm_taken <= tm_request;
+    end
+  end
+
+  assign tm_status_done = tm_done_sync & (tm_taken == tm_request);
+
   // DATA REGISTERS
-  // Fail map and pass are taken only while the synchronized done is 1,
-  // because they are held stable in the clk domain from then on.
+  // Fail map and pass are taken only while the masked done is 1, because
+  // they are held stable in the clk domain from the end of a run on.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       dr_shift <= '0;
     end else if (capture_dr) begin
       case (instruction)
         IDCODE:    dr_shift <= IDCODE_VALUE;
-        BIST:      dr_shift <= {14'b0, bist_done_sync ? bist_fail_map : 16'b0, bist_done_sync & bist_pass, bist_done_sync};
-        SCAN_CTRL: dr_shift <= {30'b0, tm_done_sync, tm_request};
+        BIST:      dr_shift <= {14'b0, bist_status_valid ? bist_fail_map : 16'b0, bist_status_valid & bist_pass,
+                                bist_status_valid};
+        SCAN_CTRL: dr_shift <= {30'b0, tm_status_done, tm_request};
         default:   dr_shift <= '0;
       endcase
     end else if (shift_dr) begin
--- a/tb/eca_tb_pkg.sv
+++ b/tb/eca_tb_pkg.sv
@@ -127,4 +127,16 @@
     return {wi[15:0], wq[15:0]};
   endfunction
 
+  // SEQUENCER PROBE
+  // Set only where the TAP status test's probe is bound, since the bench
+  // itself never reaches inside the design.
+  bit      tap_probe_bound = 1'b0;
+  realtime bist_begin_time = 0;
+  realtime bist_end_time = 0;
+  realtime mode_begin_time = 0;
+  realtime mode_end_time = 0;
+  bit      probe_test_mode = 1'b0;
+  bit      probe_tm_done = 1'b0;
+  int      probe_mode_state = 0;
+
 endpackage
--- a/tb/eca_tb.sv
+++ b/tb/eca_tb.sv
@@ -1072,6 +1072,7 @@
       "reset_min": run_reset_min();
       "ahb": run_ahb();
       "tap": run_tap();
+      "tap_status": run_tap_status();
       "bist": run_bist();
       "test_mode": run_test_mode();
       "scan_leak": run_scan_leak();
--- a/tb/eca_tb_control.svh
+++ b/tb/eca_tb_control.svh
@@ -600,6 +600,260 @@
       bench_fail($sformatf("tdo changed only %0d times: the falling-edge check saw no traffic", tdo_changes));
   endtask
 
+  // TAP STATUS TEST
+  // Each capture loop takes the shifts plus Capture-DR, Exit1-DR, Update-DR
+  // and Select-DR-Scan.
+  localparam int BIST_LENGTH = 18;
+  localparam int BIST_LIMIT_CYCLES = 2571;
+  localparam int BIST_POLL_PERIOD = BIST_LENGTH + 4;
+  localparam int MODE_POLL_PERIOD = 2 + 4;
+
+  bit      window_captures [3][1024];   // by kind (BIST, entry, exit) and tck cycle after Update-DR
+
+  // From Select-DR-Scan to Update-DR, with the time of the capture edge.
+  task automatic status_scan(input int length, input logic [63:0] data, output logic [63:0] captured,
+                             output realtime capture_time);
+    bit out;
+    captured = '0;
+    jtag_step(1'b0, 1'b0, out);
+    jtag_step(1'b0, 1'b0, out);
+    capture_time = $realtime;
+    jtag_capture_cycle = clk_cycle;
+    for (int i = 0; i < length; i++) begin
+      jtag_step(i == length - 1, data[i], out);
+      captured[i] = out;
+    end
+    jtag_step(1'b1, 1'b0, out);
+  endtask
+
+  // The first capture falls k + 2 tck cycles after the edge that ends the
+  // starting Update-DR. done_edge and zero_edge count tck edges from the
+  // sequencer's end to the capture that read 1 and to the last that read 0.
+  task automatic status_window(input bit bist, input bit request, input int k, input logic [17:0] previous_status,
+                               input string where, output int done_edge, output int zero_edge);
+    logic [63:0] captured;
+    logic [63:0] start_data;
+    logic [63:0] poll_data;
+    logic [17:0] status;
+    realtime capture_time;
+    realtime update_time;
+    realtime limit_time;
+    realtime end_time;
+    int length;
+    int tck_offset;
+    int first_offset;
+    int captures;
+    int kind;
+    bit ended;
+    bit done;
+    bit finished;
+    bit out;
+
+    length = bist ? BIST_LENGTH : 2;
+    start_data = bist ? 64'h1 : 64'(request);
+    poll_data = bist ? 64'h0 : 64'(request);
+    kind = bist ? 0 : (request ? 1 : 2);
+    done_edge = -1;
+    zero_edge = -1;
+    finished = 1'b0;
+
+    // start
+    jtag_step(1'b1, 1'b0, out);
+    status_scan(length, start_data, captured, capture_time);
+    if (captured[17:0] !== previous_status)
+      bench_fail($sformatf("%s, k %0d: status before the start 0x%05h, expected 0x%05h", where, k, captured[17:0],
+                           previous_status));
+    jtag_step(k == 0, 1'b0, out);
+    update_time = $realtime;
+    jtag_update_cycle = clk_cycle;
+    if (!bist)
+      scan_request = request;
+
+    // wait in Run-Test/Idle
+    if (k > 0) begin
+      repeat (k - 1)
+        jtag_step(1'b0, 1'b0, out);
+      jtag_step(1'b1, 1'b0, out);
+    end
+
+    // done limits
+    if (bist)
+      limit_time = update_time + BIST_LIMIT_CYCLES * clk_period_ns + 3.0 * TCK_NS;
+    else
+      limit_time = update_time + MODE_CYCLES * clk_period_ns;
+
+    // CAPTURE LOOP
+    captures = 0;
+    first_offset = -1;
+    tck_offset = -1;
+    while (!finished) begin
+      status_scan(length, poll_data, captured, capture_time);
+      captures++;
+      status = captured[17:0];
+      tck_offset = int'((capture_time - update_time) / TCK_NS);
+      if (first_offset < 0)
+        first_offset = tck_offset;
+
+      if (bist) begin
+        end_time = bist_end_time;
+        ended = bist_begin_time > update_time && bist_end_time > bist_begin_time && bist_end_time <= capture_time;
+        done = status[0];
+        if (!ended && status !== 18'h0)
+          bench_fail($sformatf("%s, k %0d: capture %0d tck after Update-DR read 0x%05h (done %b pass %b fail map 0x%04h) before the run ended",
+                               where, k, tck_offset, status, status[0], status[1], status[17:2]));
+        else if (ended && !done && status !== 18'h0)
+          bench_fail($sformatf("%s, k %0d: capture %0d tck after Update-DR read pass %b fail map 0x%04h with done 0",
+                               where, k, tck_offset, status[1], status[17:2]));
+        else if (done && status !== 18'h3)
+          bench_fail($sformatf("%s, k %0d: result captured %0d tck after Update-DR pass %b fail map 0x%04h, expected pass 1 and map 0",
+                               where, k, tck_offset, status[1], status[17:2]));
+      end
+      else begin
+        end_time = mode_end_time;
+        ended = mode_begin_time > update_time && mode_end_time > mode_begin_time && mode_end_time <= capture_time;
+        done = status[1];
+        if (status[0] !== request)
+          bench_fail($sformatf("%s, k %0d: capture %0d tck after Update-DR read request %b, expected %b", where, k,
+                               tck_offset, status[0], request));
+        if (!ended && done)
+          bench_fail($sformatf("%s, k %0d: capture %0d tck after Update-DR read done 1 (SCAN_CTRL 0x%01h) before the sequence ended",
+                               where, k, tck_offset, status[1:0]));
+      end
+
+      finished = done && ended;
+      if (!ended && tck_offset < $size(window_captures, 2))
+        window_captures[kind][tck_offset] = 1'b1;
+      if (ended) begin
+        if (done)
+          done_edge = tck_offset - int'($floor((end_time - update_time) / TCK_NS));
+        else
+          zero_edge = tck_offset - int'($floor((end_time - update_time) / TCK_NS));
+      end
+      if (!finished && capture_time >= limit_time) begin
+        if (!done)
+          bench_fail($sformatf("%s, k %0d: done still 0 in the capture %0d tck after Update-DR, past the specified wait",
+                               where, k, tck_offset));
+        break;
+      end
+      if (!finished)
+        jtag_step(1'b1, 1'b0, out);
+    end
+    jtag_step(1'b0, 1'b0, out);
+    $display("bench: %s, k %0d: %0d captures from tck %0d, done read 1 at tck %0d, %0d tck edges after the sequencer's end",
+             where, k, captures, first_offset, tck_offset, done_edge);
+  endtask
+
+  // The captures before the sequencer's end, over all k, must leave no tck
+  // cycle out from the first that a capture can reach.
+  task automatic check_window_covered(input int kind, input string where);
+    int last;
+    int missing;
+    last = 0;
+    missing = 0;
+    for (int offset = 0; offset < $size(window_captures, 2); offset++)
+      if (window_captures[kind][offset])
+        last = offset;
+    for (int offset = 2; offset <= last; offset++)
+      if (!window_captures[kind][offset])
+        missing++;
+    if (last < 2 || missing > 0)
+      bench_fail($sformatf("%s: %0d tck cycles between 2 and %0d after Update-DR had no capture", where, missing,
+                           last));
+    else
+      $display("bench: %s: captures before the end cover every tck cycle from 2 to %0d after Update-DR", where, last);
+  endtask
+
+  task automatic expect_mode(input bit mode, input string where);
+    if (probe_test_mode !== mode || probe_tm_done !== 1'b1 || probe_mode_state != 0)
+      bench_fail($sformatf("%s: test_mode %b tm_done %b sequencer state %0d, expected test_mode %b, done and idle",
+                           where, probe_test_mode, probe_tm_done, probe_mode_state, mode));
+  endtask
+
+  task automatic run_tap_status();
+    int done_edge;
+    int zero_edge;
+    int done_first;
+    int zero_last;
+    int entry_first;
+    int entry_last;
+    int exit_first;
+    int exit_last;
+
+    control_monitors();
+    if (!tap_probe_bound) begin
+      bench_fail("tap_status reads the sequencers through the probe that the extra bench build binds");
+      return;
+    end
+    start_engine(4'hF, MU_RESET, DELTA_RESET, PAVG_RESET);
+    jtag_idle();
+
+    // BIST START AFTER A COMPLETED RUN
+    jtag_load(IR_BIST, "tap_status BIST");
+    status_window(1'b1, 1'b0, 0, 18'h0, "first BIST run", done_edge, zero_edge);
+    wait_clear_done();
+    window_captures[0] = '{default: 1'b0};
+    done_first = 1000;
+    zero_last = -1;
+    for (int k = 0; k <= BIST_POLL_PERIOD; k++) begin
+      status_window(1'b1, 1'b0, k, 18'h3, "BIST start", done_edge, zero_edge);
+      if (done_edge >= 0 && done_edge < done_first)
+        done_first = done_edge;
+      if (zero_edge > zero_last)
+        zero_last = zero_edge;
+      expect_mode(1'b0, $sformatf("BIST start, k %0d", k));
+      wait_clear_done();
+    end
+    check_window_covered(0, "BIST start");
+    $display("bench: BIST start: done read 1 from %0d tck edges after the sequencer's done, 0 up to %0d", done_first,
+             zero_last);
+
+    // TEST-MODE ENTRY AND EXIT
+    // Each exit is followed by the rst_n pulse that the tester gives, so
+    // every entry starts from functional operation.
+    jtag_load(IR_SCAN_CTRL, "tap_status SCAN_CTRL");
+    entry_first = 1000;
+    entry_last = -1;
+    exit_first = 1000;
+    exit_last = -1;
+    for (int k = 0; k <= MODE_POLL_PERIOD; k++) begin
+      status_window(1'b0, 1'b1, k, 18'h2, "test-mode entry", done_edge, zero_edge);
+      if (done_edge >= 0 && done_edge < entry_first)
+        entry_first = done_edge;
+      if (zero_edge > entry_last)
+        entry_last = zero_edge;
+      expect_mode(1'b1, $sformatf("test-mode entry, k %0d", k));
+      eca_mem_pkg::test_mode_window = 1'b1;
+      wait_clk(20);
+
+      eca_mem_pkg::test_mode_window = 1'b0;
+      eca_mem_pkg::read_zero_window = 1'b1;
+      status_window(1'b0, 1'b0, k, 18'h3, "test-mode exit", done_edge, zero_edge);
+      if (done_edge >= 0 && done_edge < exit_first)
+        exit_first = done_edge;
+      if (zero_edge > exit_last)
+        exit_last = zero_edge;
+      expect_mode(1'b0, $sformatf("test-mode exit, k %0d", k));
+
+      if (k < MODE_POLL_PERIOD) begin
+        eca_mem_pkg::read_zero_window = 1'b0;
+        clk_reset(8);
+        wait_clear_done();
+      end
+    end
+    check_window_covered(1, "test-mode entry");
+    check_window_covered(2, "test-mode exit");
+    $display("bench: test-mode entry: done read 1 from %0d tck edges after the sequencer's done, 0 up to %0d",
+             entry_first, entry_last);
+    $display("bench: test-mode exit: done read 1 from %0d tck edges after the sequencer's done, 0 up to %0d",
+             exit_first, exit_last);
+
+    // back to functional operation
+    start_traffic();
+    test_mode_restart("tap_status after the last exit");
+    stop_traffic();
+    drain(600);
+  endtask
+
   // AHB TEST
   task automatic run_ahb();
     logic [31:0] data;
--- /dev/null
+++ b/tb/eca_tap_probe.sv
@@ -0,0 +1,30 @@
+// Sequencer events for the TAP status test, bound into the bench by its extra build.
+module eca_tap_probe;
+
+  // States by value: 1 is MARCH in eca_bist, 1 and 3 are ENTER_CLEAR and
+  // EXIT_RESET in eca_test_ctrl.
+  initial eca_tb_pkg::tap_probe_bound = 1'b1;
+
+  always @($root.eca_tb.dut.u_bist.state)
+    if ($root.eca_tb.dut.u_bist.state == 2'd1)
+      eca_tb_pkg::bist_begin_time = $realtime;
+
+  always @(posedge $root.eca_tb.dut.u_bist.bist_done)
+    eca_tb_pkg::bist_end_time = $realtime;
+
+  always @($root.eca_tb.dut.u_test_ctrl.state)
+    if ($root.eca_tb.dut.u_test_ctrl.state == 3'd1 || $root.eca_tb.dut.u_test_ctrl.state == 3'd3)
+      eca_tb_pkg::mode_begin_time = $realtime;
+
+  always @(posedge $root.eca_tb.dut.u_test_ctrl.tm_done)
+    eca_tb_pkg::mode_end_time = $realtime;
+
+  always @* begin
+    eca_tb_pkg::probe_test_mode = $root.eca_tb.dut.u_test_ctrl.test_mode;
+    eca_tb_pkg::probe_tm_done = $root.eca_tb.dut.u_test_ctrl.tm_done;
+    eca_tb_pkg::probe_mode_state = int'($root.eca_tb.dut.u_test_ctrl.state);
+  end
+
+endmodule
+
+bind eca_tb eca_tap_probe u_tap_probe ();
