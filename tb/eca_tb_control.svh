  // CONTROL TEST CONSTANTS
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST = 4'b1000;
  localparam logic [3:0]  IR_SCAN_CTRL = 4'b1001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ECA0001;
  localparam logic [31:0] ID_VALUE = 32'h0ECA0100;
  localparam int          BIST_CYCLES = 2560;
  localparam int          MODE_CYCLES = 400;
  localparam int          SCAN_CTRL_LENGTH = 4;
  localparam real         TCK_NS = 50.0;
  localparam real         HCLK_NS = 10.0;

  localparam logic [11:0] CONFIG_ADDR [4] = '{ADDR_CTRL, ADDR_MU, ADDR_DELTA, ADDR_PAVG};
  localparam logic [31:0] CONFIG_MASK [4] = '{32'h0000000F, 32'h00000FFF, 32'h0FFFFFFF, 32'h0000000F};
  localparam logic [31:0] CONFIG_RESET [4] = '{32'h0, 32'h040, 32'h0000100, 32'h4};

  // TAP DRIVER
  int unsigned jtag_capture_cycle = 0;   // clk cycle of the last Capture-DR edge
  int unsigned jtag_update_cycle = 0;    // clk cycle of the last Update-DR edge
  event        jtag_exit_event;          // edge into Exit1-DR
  bit          scan_request = 1'b0;      // SCAN_CTRL request last written
  logic [1:0]  scan_wrapper = 2'b00;     // SCAN_CTRL EXTEST and INTEST last written

  // TMS and TDI change on the falling edge. TDO is read 40% of the period
  // before the rising edge that shifts it, as the pin budget allows.
  task automatic jtag_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_NS / 10.0);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  // trst_n is released with TMS at 1 and TMS falls before the next rising
  // edge, so the controller must leave Test-Logic-Reset at the first edge.
  task automatic jtag_reset_to_idle(input int low_tck);
    eca_mem_pkg::test_mode_window = 1'b0;
    @(negedge tck);
    tms = 1'b1;
    #(TCK_NS / 10.0);
    trst_n = 1'b0;
    repeat (low_tck) @(negedge tck);
    #(TCK_NS / 10.0);
    trst_n = 1'b1;
    #(TCK_NS / 5.0);
    tms = 1'b0;
    scan_request = 1'b0;
    scan_wrapper = 2'b00;
    @(posedge tck);
  endtask

  // Test-Logic-Reset or Run-Test/Idle to Run-Test/Idle.
  task automatic jtag_idle();
    bit out;
    jtag_step(1'b0, 1'b0, out);
  endtask

  task automatic jtag_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
  endtask

  // From Run-Test/Idle through Update-DR back to Run-Test/Idle, length up to 64.
  task automatic jtag_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    bit out;
    captured = '0;
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_capture_cycle = clk_cycle;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    -> jtag_exit_event;
    jtag_step(1'b1, 1'b0, out);
    jtag_update_cycle = clk_cycle;
    jtag_step(1'b0, 1'b0, out);
  endtask

  // Shift with a stop in Pause after bit pause_at - 1, held for pause_cycles
  // edges, and back to Shift through Exit2. The scan then ends through
  // Exit1, Pause, Exit2 and Update to Run-Test/Idle.
  task automatic jtag_shift_paused(input int length, input logic [63:0] data, input int pause_at,
                                   input int pause_cycles, output logic [63:0] captured);
    bit out;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == pause_at - 1 || i == length - 1, data[i], out);
      captured[i] = out;
      if (i == pause_at - 1 && i != length - 1) begin
        repeat (pause_cycles)
          jtag_step(1'b0, 1'b1, out);
        jtag_step(1'b1, 1'b1, out);
        jtag_step(1'b0, 1'b1, out);
      end
    end
    jtag_step(1'b0, 1'b1, out);
    jtag_step(1'b1, 1'b1, out);
    -> jtag_exit_event;
    jtag_step(1'b1, 1'b1, out);
    jtag_update_cycle = clk_cycle;
    jtag_step(1'b0, 1'b0, out);
  endtask

  task automatic jtag_ir_paused(input logic [3:0] instruction, input int pause_at, input int pause_cycles,
                                output logic [3:0] captured);
    logic [63:0] shifted;
    bit out;
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_shift_paused(4, {60'h0, instruction}, pause_at, pause_cycles, shifted);
    captured = shifted[3:0];
  endtask

  task automatic jtag_dr_paused(input int length, input logic [63:0] data, input int pause_at, input int pause_cycles,
                                output logic [63:0] captured);
    bit out;
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_capture_cycle = clk_cycle;
    jtag_shift_paused(length, data, pause_at, pause_cycles, captured);
  endtask

  task automatic jtag_load(input logic [3:0] instruction, input string where);
    logic [3:0] captured;
    jtag_ir(instruction, captured);
    if (captured !== IR_CAPTURE)
      bench_fail($sformatf("%s: Capture-IR shifted out %b, expected %b (TAP)", where, captured, IR_CAPTURE));
  endtask

  task automatic jtag_check_idcode(input string where);
    logic [63:0] captured;
    jtag_load(IR_IDCODE, where);
    jtag_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      bench_fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h (TAP)", where, captured[31:0], IDCODE_VALUE));
  endtask

  task automatic bist_access(input bit start, output bit done, output bit pass, output logic [15:0] fail_map);
    logic [63:0] captured;
    jtag_load(IR_BIST, "BIST access");
    jtag_dr(18, {63'h0, start}, captured);
    done = captured[0];
    pass = captured[1];
    fail_map = captured[17:2];
  endtask

  // BIST status with the BIST instruction already loaded, shifting 0 into bit 0.
  task automatic bist_poll(output bit done, output bit pass, output logic [15:0] fail_map);
    logic [63:0] captured;
    jtag_dr(18, 64'h0, captured);
    done = captured[0];
    pass = captured[1];
    fail_map = captured[17:2];
  endtask

  // SCAN_CTRL as {EXTEST, INTEST, done, request}
  function automatic logic [63:0] scan_ctrl_word(input bit request, input logic [1:0] wrapper);
    return 64'({wrapper, 1'b0, request});
  endfunction

  task automatic scan_ctrl_write(input bit request, input logic [1:0] wrapper, output logic [3:0] captured);
    logic [63:0] shifted;
    if (!request)
      eca_mem_pkg::test_mode_window = 1'b0;
    jtag_load(IR_SCAN_CTRL, "SCAN_CTRL access");
    jtag_dr(SCAN_CTRL_LENGTH, scan_ctrl_word(request, wrapper), shifted);
    scan_request = request;
    scan_wrapper = wrapper;
    captured = shifted[3:0];
  endtask

  // Every Update-DR writes the wrapper mode too, so it is written as last set.
  task automatic scan_ctrl_access(input bit request, output bit request_seen, output bit done);
    logic [3:0] captured;
    scan_ctrl_write(request, scan_wrapper, captured);
    request_seen = captured[0];
    done = captured[1];
  endtask

  task automatic expect_scan_ctrl(input bit request, input bit done, input string where);
    logic [1:0] wrapper;
    logic [3:0] captured;
    wrapper = scan_wrapper;
    scan_ctrl_write(scan_request, scan_wrapper, captured);
    if (captured !== {wrapper, done, request})
      bench_fail($sformatf("%s: SCAN_CTRL captured at cycle %0d %b (EXTEST, INTEST, done, request), expected %b",
                           where, jtag_capture_cycle, captured, {wrapper, done, request}));
  endtask

  // TDO MONITOR
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  realtime    tck_fall_time = 0;
  int         tdo_changes = 0;
  int         tdo_faults = 0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // R11 TDO is launched on the falling edge of tck, and it is 0 outside
  // Shift-IR and Shift-DR.
  task automatic tdo_edge_monitor();
    fork
      forever begin
        @(posedge tck or negedge trst_n);
        if (trst_n !== 1'b1)
          tap_state = TAP_RESET;
        else
          tap_state = tap_next(tap_state, tms);
      end
      forever begin
        @(negedge tck);
        tck_fall_time = $realtime;
        #(TCK_NS / 10.0);
        if (trst_n === 1'b1 && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0
            && tdo_faults < 4) begin
          tdo_faults++;
          bench_fail($sformatf("tdo = %b in TAP state %s, expected 0 outside Shift-IR and Shift-DR", tdo,
                               tap_state.name()));
        end
      end
      forever begin
        @(tdo);
        if (trst_n === 1'b1) begin
          tdo_changes++;
          if ($realtime != tck_fall_time && tdo_faults < 4) begin
            tdo_faults++;
            bench_fail($sformatf("tdo changed at %0.3f ns, not on the falling edge of tck (last at %0.3f ns)",
                                 $realtime, tck_fall_time));
          end
        end
      end
    join_none
  endtask

  // AHB RESPONSE MONITOR
  // Records the data phase of each transfer, sampled mid-cycle like the
  // master. An ERROR must be one cycle with HREADYOUT low and HRESP high
  // followed by one with both high, after OKAY wait states only.
  int ahb_seen_count = 0;
  int ahb_seen_cycles = 0;
  bit ahb_seen_error = 1'b0;
  bit ahb_seen_shape = 1'b1;
  int ahb_reset_faults = 0;

  task automatic ahb_response_monitor();
    bit in_data;
    bit error_wait;
    bit shape;
    int cycles;
    in_data = 1'b0;
    error_wait = 1'b0;
    shape = 1'b1;
    cycles = 0;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        in_data = 1'b0;
        if ((ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) && ahb_reset_faults < 4) begin
          ahb_reset_faults++;
          bench_fail($sformatf("hresetn low: hreadyout %b hresp %b, expected 1 and 0 (Resets)", ahb_hreadyout,
                               ahb_hresp));
        end
        continue;
      end
      if (in_data) begin
        cycles++;
        if (ahb_hreadyout === 1'b1) begin
          if (ahb_hresp === 1'b1 && !error_wait)
            shape = 1'b0;
          ahb_seen_cycles = cycles;
          ahb_seen_error = ahb_hresp;
          ahb_seen_shape = shape;
          ahb_seen_count++;
          in_data = 1'b0;
        end
        else begin
          if (error_wait)
            shape = 1'b0;
          error_wait = ahb_hresp;
        end
      end
      if (!in_data && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
        in_data = 1'b1;
        error_wait = 1'b0;
        shape = 1'b1;
        cycles = 0;
      end
    end
  endtask

  // String literals of different lengths in a conditional are padded, so
  // names are picked through string arguments.
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic string access_name(input bit write);
    return choose(write, "write", "read");
  endfunction

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic resp, output int cycles);
    int count;
    count = ahb_seen_count;
    rdata = '0;
    if (write)
      ahb_write(addr, wdata, resp);
    else
      ahb_read(addr, rdata, resp);
    cycles = (ahb_seen_count == count + 1) ? ahb_seen_cycles : -1;
    if (cycles > 0 && !ahb_seen_shape)
      bench_fail($sformatf("AHB %s 0x%03h: illegal response sequence over %0d data-phase cycles",
                           access_name(write), addr, cycles));
  endtask

  // Expects OKAY and, for a read, the data. no_wait asks for a single data-phase cycle.
  task automatic ahb_expect_ok(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic [31:0] expected, input bit no_wait, input string where);
    logic [31:0] data;
    logic resp;
    int cycles;
    ahb_access(write, addr, wdata, data, resp, cycles);
    if (resp !== 1'b0)
      bench_fail($sformatf("%s: AHB %s 0x%03h ended with ERROR, expected OKAY", where, access_name(write),
                           addr));
    else if (!write && data !== expected)
      bench_fail($sformatf("%s: AHB read 0x%03h = 0x%08h, expected 0x%08h", where, addr, data, expected));
    if (no_wait && cycles != 1)
      bench_fail($sformatf("%s: AHB %s 0x%03h took %0d data-phase cycles, expected no wait state", where,
                           access_name(write), addr, cycles));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input string where);
    logic [31:0] data;
    logic resp;
    int cycles;
    ahb_access(write, addr, wdata, data, resp, cycles);
    if (resp !== 1'b1 || cycles < 2)
      bench_fail($sformatf("%s: AHB %s 0x%03h response %s in %0d cycles, expected a two-cycle ERROR", where,
                           access_name(write), addr, choose(resp === 1'b1, "ERROR", "OKAY"), cycles));
  endtask

  task automatic expect_config(input logic [31:0] values [4], input string where);
    for (int r = 0; r < 4; r++)
      ahb_expect_ok(1'b0, CONFIG_ADDR[r], 32'h0, values[r], 1'b0, where);
  endtask

  task automatic read_clk_ready(output bit ready);
    logic [31:0] data;
    logic resp;
    int cycles;
    ahb_access(1'b0, ADDR_SYS, 32'h0, data, resp, cycles);
    if (resp !== 1'b0 || cycles != 1)
      bench_fail($sformatf("SYS read: response %b in %0d cycles, expected OKAY without wait state", resp, cycles));
    ready = data[0];
  endtask

  // SCAN PINS
  // Drives scan_en and scan_in at random and checks that scan_out stays 0
  // wherever the check is enabled. scan_en toggles only where the
  // specification says it is ignored (outside test mode, and in test mode
  // before done); from done until the exit it stays 0, since the scanned
  // netlist then shifts, and shifting is the scan shift simulation's to
  // check, not this bench's. The scan flush sequence drives the pins itself.
  bit scan_drive = 1'b0;
  bit scan_zero_check = 1'b0;
  bit scan_by_test = 1'b0;
  int scan_faults = 0;

  task automatic scan_pin_process();
    forever begin
      @(negedge clk);
      if (scan_zero_check && scan_out !== 16'h0 && scan_faults < 4) begin
        scan_faults++;
        bench_fail($sformatf("scan_out = 0x%04h, expected 0 outside test mode or before done (Test mode)", scan_out));
      end
      if (scan_drive) begin
        scan_en = ($urandom_range(0, 3) != 0);
        scan_en = scan_en && scan_zero_check;
        scan_in = 16'($urandom);
      end
      else if (!scan_by_test) begin
        scan_en = 1'b0;
        scan_in = '0;
      end
    end
  endtask

  task automatic control_monitors();
    tdo_edge_monitor();
    fork
      ahb_response_monitor();
      scan_pin_process();
    join_none
  endtask

  // PORT CHECKS
  task automatic expect_ports_idle(input int cycles, input string where);
    int faults;
    faults = 0;
    repeat (cycles) begin
      @(negedge clk);
      if ((err_ready_v !== 4'h0 || coef_valid_v !== 4'h0) && faults < 3) begin
        faults++;
        bench_fail($sformatf("%s: err_ready %b coef_valid %b, expected both 0", where, err_ready_v, coef_valid_v));
      end
    end
  endtask

  task automatic expect_words_checked(input int unsigned start_count, input string where);
    if (u_scoreboard.words_checked <= start_count)
      bench_fail($sformatf("%s: scoreboard checked no coefficient word (%0d before, %0d now)", where, start_count,
                           u_scoreboard.words_checked));
  endtask

  // Every port must accept samples again within max_cycles.
  task automatic expect_ports_serve(input int max_cycles, input string where);
    int unsigned accepted [4];
    int waited;
    logic [3:0] served;
    for (int p = 0; p < 4; p++)
      accepted[p] = err_accepted[p];
    waited = 0;
    served = '0;
    while (served != 4'hF && waited < max_cycles) begin
      @(posedge clk);
      waited++;
      for (int p = 0; p < 4; p++)
        if (err_accepted[p] != accepted[p])
          served[p] = 1'b1;
    end
    if (served != 4'hF)
      bench_fail($sformatf("%s: ports %b accepted no sample within %0d cycles", where, ~served, max_cycles));
  endtask

  task automatic wait_until_cycle(input int unsigned cycle);
    while (clk_cycle < cycle)
      @(posedge clk);
  endtask

  // TAP TEST
  task automatic check_bypass(input logic [3:0] instruction, input string where);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {$urandom, $urandom};
    jtag_load(instruction, where);
    jtag_dr(24, pattern, captured);
    if (captured[0] !== 1'b0 || captured[23:1] !== pattern[22:0])
      bench_fail($sformatf("%s: IR %b shifted out 0x%06h for 0x%06h in, expected a one-bit BYPASS (0x%06h)", where,
                           instruction, captured[23:0], pattern[23:0], {pattern[22:0], 1'b0}));
  endtask

  // Shifts eight bits more than the register holds and checks its length
  // and capture. The bit that lands in bit 0 is 0, so no update acts.
  task automatic check_dr_length(input logic [3:0] instruction, input int length, input logic [31:0] capture,
                                 input logic [31:0] capture_mask, input string where);
    logic [63:0] pattern;
    logic [63:0] captured;
    logic [31:0] expected_tail;
    pattern = {$urandom, $urandom};
    pattern[8] = 1'b0;
    jtag_load(instruction, where);
    jtag_dr(length + 8, pattern, captured);
    if (((captured[31:0] ^ capture) & capture_mask & ((length >= 32) ? 32'hFFFFFFFF : ((32'h1 << length) - 1))) != 0)
      bench_fail($sformatf("%s: captured 0x%08h, expected 0x%08h under mask 0x%08h", where, captured[31:0], capture,
                           capture_mask));
    expected_tail = {24'h0, pattern[7:0]};
    if (((captured >> length) & 64'hFF) != 64'(expected_tail))
      bench_fail($sformatf("%s: data register is not %0d bits long (bits after it 0x%02h, expected 0x%02h)", where,
                           length, (captured >> length) & 64'hFF, expected_tail[7:0]));
  endtask

  task automatic run_tap();
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    logic [3:0]  unused_codes [12] = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010,
                                       4'b1011, 4'b1100, 4'b1101, 4'b1110};
    bit out;

    control_monitors();
    reset_all();

    // trst_n, then straight to Shift-IR with TMS 0, 1, 1, 0, 0 from the first edge
    jtag_reset_to_idle(2);
    jtag_ir(IR_BYPASS, captured_ir);
    if (captured_ir !== IR_CAPTURE)
      bench_fail($sformatf("IR capture right after trst_n release %b, expected %b: the controller did not follow TMS from the first tck edge",
                           captured_ir, IR_CAPTURE));
    jtag_dr(24, 64'hA5C3F0, captured);
    if (captured[23:0] !== 24'h4B87E0)
      bench_fail($sformatf("BYPASS after trst_n release shifted out 0x%06h, expected 0x4b87e0", captured[23:0]));

    // IDCODE after Test-Logic-Reset by trst_n, Shift-DR from the first edge
    jtag_reset_to_idle(2);
    jtag_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      bench_fail($sformatf("IDCODE after trst_n 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));

    // IDCODE after Test-Logic-Reset by five TMS ones
    jtag_load(IR_BYPASS, "BYPASS before TMS reset");
    repeat (5)
      jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      bench_fail($sformatf("IDCODE after TMS reset 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));

    // IDCODE by instruction and register lengths
    jtag_load(IR_BYPASS, "BYPASS before IDCODE");
    jtag_check_idcode("IDCODE by instruction");
    check_dr_length(IR_IDCODE, 32, IDCODE_VALUE, 32'hFFFFFFFF, "IDCODE length");
    check_dr_length(IR_SCAN_CTRL, SCAN_CTRL_LENGTH, 32'h2, 32'hF, "SCAN_CTRL length");
    check_dr_length(IR_BIST, 18, 32'h0, 32'h3, "BIST length");

    // wrapper bits alone start no sequence and read back with done at 1
    for (int wrapper = 1; wrapper <= 4; wrapper++) begin
      scan_ctrl_write(1'b0, 2'(wrapper), captured_ir);
      expect_scan_ctrl(1'b0, 1'b1, $sformatf("SCAN_CTRL wrapper bits %b alone", 2'(wrapper)));
    end

    // BYPASS for 1111 and for every code without a register
    check_bypass(IR_BYPASS, "BYPASS 1111");
    foreach (unused_codes[i])
      check_bypass(unused_codes[i], $sformatf("unused code %b", unused_codes[i]));

    // Scans that stop in Pause-IR and Pause-DR must neither shift nor
    // capture there, and must resume from Exit2 and update from it. TDI is 1
    // while paused, so a stray shift shows in the data.
    for (int pause_at = 1; pause_at < 4; pause_at++) begin
      logic [63:0] pattern;
      pattern = {$urandom, $urandom};
      jtag_ir_paused(IR_IDCODE, pause_at, pause_at + 1, captured_ir);
      if (captured_ir !== IR_CAPTURE)
        bench_fail($sformatf("IR scan paused after %0d bits: Capture-IR shifted out %b, expected %b", pause_at,
                             captured_ir, IR_CAPTURE));
      jtag_dr_paused(40, pattern, 8 * pause_at + 3, 3, captured);
      if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== pattern[7:0])
        bench_fail($sformatf("IDCODE scan paused after %0d bits: 0x%02h_%08h, expected 0x%02h_%08h", 8 * pause_at + 3,
                             captured[39:32], captured[31:0], pattern[7:0], IDCODE_VALUE));
      jtag_ir_paused(IR_BYPASS, 4 - pause_at, 1, captured_ir);
      if (captured_ir !== IR_CAPTURE)
        bench_fail($sformatf("IR scan paused after %0d bits: Capture-IR shifted out %b, expected %b", 4 - pause_at,
                             captured_ir, IR_CAPTURE));
      jtag_dr_paused(24, pattern, 5 * pause_at, 2, captured);
      if (captured[23:0] !== {pattern[22:0], 1'b0})
        bench_fail($sformatf("BYPASS scan paused after %0d bits shifted out 0x%06h, expected 0x%06h", 5 * pause_at,
                             captured[23:0], {pattern[22:0], 1'b0}));
    end

    // Scans without a shift, from Capture straight to Exit1. Update-DR then
    // leaves IDCODE selected, and Update-IR loads the captured 0101, which
    // selects BYPASS.
    jtag_load(IR_IDCODE, "IDCODE before scans without a shift");
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b1, 1'b1, out);
    jtag_step(1'b1, 1'b1, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      bench_fail($sformatf("IDCODE after a DR scan without a shift 0x%08h, expected 0x%08h", captured[31:0],
                           IDCODE_VALUE));
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b1, 1'b1, out);
    jtag_step(1'b1, 1'b1, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_dr(24, 64'h6C35A9, captured);
    if (captured[23:0] !== 24'hD86B52)
      bench_fail($sformatf("IR scan without a shift: DR shifted out 0x%06h, expected a one-bit BYPASS (0xd86b52)",
                           captured[23:0]));

    // the same after Test-Logic-Reset with the bypass loaded
    jtag_reset_to_idle(2);
    check_bypass(4'b0000, "unused code after trst_n");
    jtag_check_idcode("IDCODE at end");

    if (tdo_changes < 20)
      bench_fail($sformatf("tdo changed only %0d times: the falling-edge check saw no traffic", tdo_changes));
  endtask

  // TAP STATUS TEST
  // Each capture loop takes the shifts plus Capture-DR, Exit1-DR, Update-DR
  // and Select-DR-Scan.
  localparam int BIST_LENGTH = 18;
  localparam int BIST_LIMIT_CYCLES = 2571;
  localparam int BIST_POLL_PERIOD = BIST_LENGTH + 4;
  localparam int MODE_POLL_PERIOD = SCAN_CTRL_LENGTH + 4;
  localparam int DOUBLE_LIMIT = 80;

  bit      window_captures [3][1024];   // by kind (BIST, entry, exit) and tck cycle after Update-DR

  // From Select-DR-Scan to Update-DR, with the time of the capture edge.
  task automatic status_scan(input int length, input logic [63:0] data, output logic [63:0] captured,
                             output realtime capture_time);
    bit out;
    captured = '0;
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    capture_time = $realtime;
    jtag_capture_cycle = clk_cycle;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    jtag_step(1'b1, 1'b0, out);
  endtask

  // The first capture falls k + 2 tck cycles after the edge that ends the
  // starting Update-DR. done_edge and zero_edge count tck edges from the
  // sequencer's end to the capture that read 1 and to the last that read 0.
  task automatic status_window(input bit bist, input bit request, input int k, input logic [17:0] previous_status,
                               input string where, output int done_edge, output int zero_edge);
    logic [63:0] captured;
    logic [63:0] start_data;
    logic [63:0] poll_data;
    logic [17:0] status;
    realtime capture_time;
    realtime update_time;
    realtime limit_time;
    realtime end_time;
    int length;
    int tck_offset;
    int first_offset;
    int captures;
    int kind;
    bit ended;
    bit done;
    bit finished;
    bit out;

    length = bist ? BIST_LENGTH : SCAN_CTRL_LENGTH;
    start_data = bist ? 64'h1 : scan_ctrl_word(request, 2'b00);
    poll_data = bist ? 64'h0 : scan_ctrl_word(request, 2'b00);
    kind = bist ? 0 : (request ? 1 : 2);
    done_edge = -1;
    zero_edge = -1;
    finished = 1'b0;

    // start
    jtag_step(1'b1, 1'b0, out);
    status_scan(length, start_data, captured, capture_time);
    if (captured[17:0] !== previous_status)
      bench_fail($sformatf("%s, k %0d: status before the start 0x%05h, expected 0x%05h", where, k, captured[17:0],
                           previous_status));
    jtag_step(k == 0, 1'b0, out);
    update_time = $realtime;
    jtag_update_cycle = clk_cycle;
    if (!bist)
      scan_request = request;

    // wait in Run-Test/Idle
    if (k > 0) begin
      repeat (k - 1)
        jtag_step(1'b0, 1'b0, out);
      jtag_step(1'b1, 1'b0, out);
    end

    // done limits
    if (bist)
      limit_time = update_time + BIST_LIMIT_CYCLES * clk_period_ns + 3.0 * TCK_NS;
    else
      limit_time = update_time + MODE_CYCLES * clk_period_ns;

    // CAPTURE LOOP
    captures = 0;
    first_offset = -1;
    tck_offset = -1;
    while (!finished) begin
      status_scan(length, poll_data, captured, capture_time);
      captures++;
      status = captured[17:0];
      tck_offset = int'((capture_time - update_time) / TCK_NS);
      if (first_offset < 0)
        first_offset = tck_offset;

      if (bist) begin
        end_time = bist_end_time;
        ended = bist_begin_time > update_time && bist_end_time > bist_begin_time && bist_end_time <= capture_time;
        done = status[0];
        if (!ended && status !== 18'h0)
          bench_fail($sformatf("%s, k %0d: capture %0d tck after Update-DR read 0x%05h (done %b pass %b fail map 0x%04h) before the run ended",
                               where, k, tck_offset, status, status[0], status[1], status[17:2]));
        else if (ended && !done && status !== 18'h0)
          bench_fail($sformatf("%s, k %0d: capture %0d tck after Update-DR read pass %b fail map 0x%04h with done 0",
                               where, k, tck_offset, status[1], status[17:2]));
        else if (done && status !== 18'h3)
          bench_fail($sformatf("%s, k %0d: result captured %0d tck after Update-DR pass %b fail map 0x%04h, expected pass 1 and map 0",
                               where, k, tck_offset, status[1], status[17:2]));
      end
      else begin
        end_time = mode_end_time;
        ended = mode_begin_time > update_time && mode_end_time > mode_begin_time && mode_end_time <= capture_time;
        done = status[1];
        if (status[0] !== request)
          bench_fail($sformatf("%s, k %0d: capture %0d tck after Update-DR read request %b, expected %b", where, k,
                               tck_offset, status[0], request));
        if (!ended && done)
          bench_fail($sformatf("%s, k %0d: capture %0d tck after Update-DR read done 1 (SCAN_CTRL 0x%01h) before the sequence ended",
                               where, k, tck_offset, status[1:0]));
      end

      finished = done && ended;
      if (!ended && tck_offset < $size(window_captures, 2))
        window_captures[kind][tck_offset] = 1'b1;
      if (ended) begin
        if (done)
          done_edge = tck_offset - int'($floor((end_time - update_time) / TCK_NS));
        else
          zero_edge = tck_offset - int'($floor((end_time - update_time) / TCK_NS));
      end
      if (!finished && capture_time >= limit_time) begin
        if (!done)
          bench_fail($sformatf("%s, k %0d: done still 0 in the capture %0d tck after Update-DR, past the specified wait",
                               where, k, tck_offset));
        break;
      end
      if (!finished)
        jtag_step(1'b1, 1'b0, out);
    end
    jtag_step(1'b0, 1'b0, out);
    $display("bench: %s, k %0d: %0d captures from tck %0d, done read 1 at tck %0d, %0d tck edges after the sequencer's end",
             where, k, captures, first_offset, tck_offset, done_edge);
  endtask

  // The captures before the sequencer's end, over all k, must leave no tck
  // cycle out from the first that a capture can reach.
  task automatic check_window_covered(input int kind, input string where);
    int last;
    int missing;
    last = 0;
    missing = 0;
    for (int offset = 0; offset < $size(window_captures, 2); offset++)
      if (window_captures[kind][offset])
        last = offset;
    for (int offset = 2; offset <= last; offset++)
      if (!window_captures[kind][offset])
        missing++;
    if (last < 2 || missing > 0)
      bench_fail($sformatf("%s: %0d tck cycles between 2 and %0d after Update-DR had no capture", where, missing,
                           last));
    else
      $display("bench: %s: captures before the end cover every tck cycle from 2 to %0d after Update-DR", where, last);
  endtask

  // REQUEST CHANGED AGAIN BEFORE DONE READS 1
  // The second request is written k tck cycles after the first one's
  // Update-DR. Its own capture still belongs to the first request. From its
  // Update-DR on, no capture may read done 1 until the sequence for the
  // second request has ended, whatever the sequencer does between the two.
  // closed tells that the second scan's capture already read done 1.
  task automatic double_request(input bit first, input int k, input string where, output bit closed);
    logic [63:0] captured;
    realtime capture_time;
    realtime first_update;
    realtime update_time;
    realtime limit_time;
    bit second;
    bit ended;
    bit done;
    bit finished;
    int captures;
    int tck_offset;
    bit out;

    second = !first;
    closed = 1'b0;

    // first request
    jtag_step(1'b1, 1'b0, out);
    status_scan(SCAN_CTRL_LENGTH, scan_ctrl_word(first, 2'b00), captured, capture_time);
    if (captured[3:0] !== {3'b001, second})
      bench_fail($sformatf("%s, k %0d: SCAN_CTRL %b before the first request, expected %b", where, k, captured[3:0],
                           {3'b001, second}));
    jtag_step(1'b0, 1'b0, out);
    first_update = $realtime;
    scan_request = first;
    repeat (k)
      jtag_step(1'b0, 1'b0, out);

    // second request
    jtag_step(1'b1, 1'b0, out);
    status_scan(SCAN_CTRL_LENGTH, scan_ctrl_word(second, 2'b00), captured, capture_time);
    ended = mode_begin_time > first_update && mode_end_time > mode_begin_time && mode_end_time <= capture_time;
    if (captured[0] !== first)
      bench_fail($sformatf("%s, k %0d: second scan captured request %b, expected %b", where, k, captured[0], first));
    if (captured[1] && !ended)
      bench_fail($sformatf("%s, k %0d: second scan captured done 1 before the first sequence ended", where, k));
    closed = captured[1];
    jtag_step(1'b1, 1'b0, out);
    update_time = $realtime;
    scan_request = second;
    limit_time = update_time + 2 * MODE_CYCLES * clk_period_ns;

    // CAPTURE LOOP
    captures = 0;
    finished = 1'b0;
    tck_offset = -1;
    while (!finished) begin
      status_scan(SCAN_CTRL_LENGTH, scan_ctrl_word(second, 2'b00), captured, capture_time);
      captures++;
      tck_offset = int'((capture_time - update_time) / TCK_NS);
      ended = mode_begin_time > update_time && mode_end_time > mode_begin_time && mode_end_time <= capture_time;
      done = captured[1];
      if (captured[0] !== second)
        bench_fail($sformatf("%s, k %0d: capture %0d tck after the second Update-DR read request %b, expected %b",
                             where, k, tck_offset, captured[0], second));
      if (done && !ended)
        bench_fail($sformatf("%s, k %0d: request changed again before done read 1, capture %0d tck after the second Update-DR read done 1 (SCAN_CTRL %b) before the sequence for the last request ended",
                             where, k, tck_offset, captured[3:0]));
      finished = done && ended;
      if (!finished && capture_time >= limit_time) begin
        bench_fail($sformatf("%s, k %0d: done %b in the capture %0d tck after the second Update-DR, past twice the specified wait",
                             where, k, done, tck_offset));
        break;
      end
      if (!finished)
        jtag_step(1'b1, 1'b0, out);
    end
    jtag_step(1'b0, 1'b0, out);
    expect_mode(second, $sformatf("%s, k %0d", where, k));
    $display("bench: %s, k %0d: second request %0d tck after the first, %0d captures, done read 1 at tck %0d%s", where, k,
             int'((update_time - first_update) / TCK_NS), captures, tck_offset,
             choose(closed, ", the first had already read done 1", ""));
  endtask

  // Sweeps k from 0 until the second scan's capture reads done 1 for the
  // first request. An entry that ends in functional operation is followed by
  // the rst_n pulse that the tester gives.
  task automatic double_request_sweep(input bit first, input string where);
    bit closed;
    int k;
    closed = 1'b0;
    for (k = 0; k < DOUBLE_LIMIT && !closed; k++) begin
      double_request(first, k, where, closed);
      if (first) begin
        clk_reset(8);
        wait_clear_done();
      end
    end
    if (!closed)
      bench_fail($sformatf("%s: done never read 1 for the first request in %0d tck cycles", where, DOUBLE_LIMIT));
    else
      $display("bench: %s: second request swept over %0d tck cycles, up to the first capture that read done 1", where,
               k);
  endtask

  task automatic expect_mode(input bit mode, input string where);
    if (probe_test_mode !== mode || probe_tm_done !== 1'b1 || probe_mode_state != 0)
      bench_fail($sformatf("%s: test_mode %b tm_done %b sequencer state %0d, expected test_mode %b, done and idle",
                           where, probe_test_mode, probe_tm_done, probe_mode_state, mode));
  endtask

  task automatic run_tap_status();
    int done_edge;
    int zero_edge;
    int done_first;
    int zero_last;
    int entry_first;
    int entry_last;
    int exit_first;
    int exit_last;
    bit request_seen;
    bit done;

    control_monitors();
    if (!tap_probe_bound) begin
      bench_fail("tap_status reads the sequencers through the probe that the extra bench build binds");
      return;
    end
    start_engine(4'hF, MU_RESET, DELTA_RESET, PAVG_RESET);
    jtag_idle();

    // BIST START AFTER A COMPLETED RUN
    jtag_load(IR_BIST, "tap_status BIST");
    status_window(1'b1, 1'b0, 0, 18'h0, "first BIST run", done_edge, zero_edge);
    wait_clear_done();
    window_captures[0] = '{default: 1'b0};
    done_first = 1000;
    zero_last = -1;
    for (int k = 0; k <= BIST_POLL_PERIOD; k++) begin
      status_window(1'b1, 1'b0, k, 18'h3, "BIST start", done_edge, zero_edge);
      if (done_edge >= 0 && done_edge < done_first)
        done_first = done_edge;
      if (zero_edge > zero_last)
        zero_last = zero_edge;
      expect_mode(1'b0, $sformatf("BIST start, k %0d", k));
      wait_clear_done();
    end
    check_window_covered(0, "BIST start");
    $display("bench: BIST start: done read 1 from %0d tck edges after the sequencer's done, 0 up to %0d", done_first,
             zero_last);

    // done reaches the BIST register's capture from the fourth tck edge
    if (zero_last > 3)
      bench_fail($sformatf("BIST start: done read 0 in a capture %0d tck edges after the sequencer's done", zero_last));

    // TEST-MODE ENTRY AND EXIT
    // Each exit is followed by the rst_n pulse that the tester gives, so
    // every entry starts from functional operation.
    jtag_load(IR_SCAN_CTRL, "tap_status SCAN_CTRL");
    entry_first = 1000;
    entry_last = -1;
    exit_first = 1000;
    exit_last = -1;
    for (int k = 0; k <= MODE_POLL_PERIOD; k++) begin
      status_window(1'b0, 1'b1, k, 18'h2, "test-mode entry", done_edge, zero_edge);
      if (done_edge >= 0 && done_edge < entry_first)
        entry_first = done_edge;
      if (zero_edge > entry_last)
        entry_last = zero_edge;
      expect_mode(1'b1, $sformatf("test-mode entry, k %0d", k));
      eca_mem_pkg::test_mode_window = 1'b1;
      wait_clk(20);

      eca_mem_pkg::test_mode_window = 1'b0;
      eca_mem_pkg::read_zero_window = 1'b1;
      status_window(1'b0, 1'b0, k, 18'h3, "test-mode exit", done_edge, zero_edge);
      if (done_edge >= 0 && done_edge < exit_first)
        exit_first = done_edge;
      if (zero_edge > exit_last)
        exit_last = zero_edge;
      expect_mode(1'b0, $sformatf("test-mode exit, k %0d", k));

      if (k < MODE_POLL_PERIOD) begin
        eca_mem_pkg::read_zero_window = 1'b0;
        clk_reset(8);
        wait_clear_done();
      end
    end
    check_window_covered(1, "test-mode entry");
    check_window_covered(2, "test-mode exit");
    $display("bench: test-mode entry: done read 1 from %0d tck edges after the sequencer's done, 0 up to %0d",
             entry_first, entry_last);
    $display("bench: test-mode exit: done read 1 from %0d tck edges after the sequencer's done, 0 up to %0d",
             exit_first, exit_last);

    // done and the acknowledge reach SCAN_CTRL's capture from the third tck edge
    if (entry_last > 2 || exit_last > 2)
      bench_fail($sformatf("test mode: done read 0 in a capture %0d tck edges (entry) or %0d (exit) after the sequencer's done",
                           entry_last, exit_last));

    // REQUEST CHANGED AGAIN BEFORE DONE READS 1
    clk_reset(8);
    wait_clear_done();
    double_request_sweep(1'b1, "entry then exit");
    scan_ctrl_access(1'b1, request_seen, done);
    wait_clk(MODE_CYCLES);
    expect_scan_ctrl(1'b1, 1'b1, "entry before the exit then entry sweep");
    double_request_sweep(1'b0, "exit then entry");
    eca_mem_pkg::read_zero_window = 1'b1;
    scan_ctrl_access(1'b0, request_seen, done);
    wait_clk(MODE_CYCLES);
    expect_scan_ctrl(1'b0, 1'b1, "exit after the sweeps");

    // back to functional operation
    start_traffic();
    test_mode_restart("tap_status after the last exit");
    stop_traffic();
    drain(600);
  endtask

  // AHB TEST
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] patterns [4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    logic [31:0] values [4];
    logic resp;
    int cycles;
    int unsigned words_before;
    int unsigned accepted_before [4];
    int unsigned coef_seen [4];
    bit done;
    bit pass;
    logic [3:0] scan_captured;
    logic [15:0] fail_map;

    control_monitors();

    // bus and TAP out of reset, clk domain held in reset
    wait_hclk(3);
    #(HCLK_NS * 0.3);
    hresetn = 1'b1;
    trst_n = 1'b1;
    jtag_idle();
    wait_hclk(4);

    // R12 configuration accesses end with ERROR while the clk domain is in reset
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, "ID with rst_n low");
    ahb_expect_ok(1'b0, ADDR_SYS, 32'h0, 32'h0, 1'b1, "SYS with rst_n low");
    for (int r = 0; r < 4; r++) begin
      ahb_expect_error(1'b0, CONFIG_ADDR[r], 32'h0, "config read with rst_n low");
      ahb_expect_error(1'b1, CONFIG_ADDR[r], 32'hFFFFFFFF, "config write with rst_n low");
    end
    ahb_expect_error(1'b0, ADDR_CLEAR, 32'h0, "CLEAR read with rst_n low");
    ahb_expect_error(1'b1, ADDR_CLEAR, 32'hF, "CLEAR write with rst_n low");
    ahb_expect_ok(1'b0, 12'h100, 32'h0, 32'h0, 1'b1, "unmapped read with rst_n low");
    ahb_expect_ok(1'b1, 12'h100, 32'hFFFFFFFF, 32'h0, 1'b1, "unmapped write with rst_n low");

    // reset values, the writes made in reset are lost
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk_ready();
    ahb_expect_ok(1'b0, ADDR_CLEAR, 32'h0, 32'hF, 1'b0, "CLEAR during the clear after reset");
    expect_config(CONFIG_RESET, "reset value");
    wait_clear_done();
    wait_clk(40);
    ahb_expect_ok(1'b0, ADDR_CLEAR, 32'h0, 32'h0, 1'b0, "CLEAR after the clears");
    ahb_expect_ok(1'b0, ADDR_SYS, 32'h0, 32'h1, 1'b1, "SYS after reset");
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, "ID after reset");

    // write and read back
    for (int r = 0; r < 4; r++)
      foreach (patterns[i]) begin
        ahb_expect_ok(1'b1, CONFIG_ADDR[r], patterns[i], 32'h0, 1'b0, "config write");
        ahb_expect_ok(1'b0, CONFIG_ADDR[r], 32'h0, patterns[i] & CONFIG_MASK[r], 1'b0, "config read back");
      end
    ahb_expect_ok(1'b1, ADDR_ID, 32'hFFFFFFFF, 32'h0, 1'b1, "ID write");
    ahb_expect_ok(1'b1, ADDR_SYS, 32'hFFFFFFFF, 32'h0, 1'b1, "SYS write");
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, "ID after write");
    ahb_expect_ok(1'b0, ADDR_SYS, 32'h0, 32'h1, 1'b1, "SYS after write");

    // CLEAR is write-one-to-set and reads 1 while the port restarts
    ahb_expect_ok(1'b1, ADDR_CLEAR, 32'h0, 32'h0, 1'b0, "CLEAR write 0");
    ahb_expect_ok(1'b0, ADDR_CLEAR, 32'h0, 32'h0, 1'b0, "CLEAR after write 0");
    ahb_expect_ok(1'b1, ADDR_CLEAR, 32'h4, 32'h0, 1'b0, "CLEAR write port 2");
    ahb_expect_ok(1'b0, ADDR_CLEAR, 32'h0, 32'h4, 1'b0, "CLEAR while port 2 restarts");
    wait_clear_done();
    wait_clk(300);
    ahb_expect_ok(1'b0, ADDR_CLEAR, 32'h0, 32'h0, 1'b0, "CLEAR after port 2 clear");

    // Only the TAP may enter test mode or start BIST, so every word address is
    // written with ones, scan pins toggling. The beats stop meanwhile, so
    // the new settings apply to known samples.
    config_write(ADDR_CTRL, 32'hF);
    start_traffic();
    wait_clk(600);
    stop_traffic();
    drain(400);
    scan_drive = 1'b1;
    scan_zero_check = 1'b1;
    for (int address = 0; address < 4096; address += 4) begin
      ahb_access(1'b1, 12'(address), 32'hFFFFFFFF, data, resp, cycles);
      if (resp !== 1'b0)
        bench_fail($sformatf("all-ones write to 0x%03h ended with ERROR", address));
    end

    values = '{32'hF, 32'hFFF, 32'hFFFFFFF, 32'hF};
    expect_config(values, "after all-ones writes");
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, "ID after all-ones writes");
    ahb_expect_ok(1'b0, ADDR_SYS, 32'h0, 32'h1, 1'b1, "SYS after all-ones writes");
    for (int address = 0; address < 4096; address += 4) begin
      if (address == int'(ADDR_ID) || address == int'(ADDR_SYS) || (address >= int'(ADDR_CTRL) && address <= int'(ADDR_PAVG)))
        continue;
      ahb_expect_ok(1'b0, 12'(address), 32'h0, 32'h0, 1'b1, "unmapped read");
    end

    scan_ctrl_write(1'b0, 2'b00, scan_captured);
    if (scan_captured !== 4'b0010)
      bench_fail($sformatf("SCAN_CTRL after all-ones AHB writes: %b (EXTEST, INTEST, done, request), expected 0010",
                           scan_captured));

    // the same with zeros
    for (int address = 0; address < 4096; address += 4) begin
      ahb_access(1'b1, 12'(address), 32'h0, data, resp, cycles);
      if (resp !== 1'b0)
        bench_fail($sformatf("all-zeros write to 0x%03h ended with ERROR", address));
    end
    values = '{32'h0, 32'h0, 32'h0, 32'h0};
    expect_config(values, "after all-zeros writes");
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, "ID after all-zeros writes");

    // no test-mode request, no wrapper mode and no BIST run
    scan_ctrl_write(1'b0, 2'b00, scan_captured);
    if (scan_captured !== 4'b0010)
      bench_fail($sformatf("SCAN_CTRL after all-zeros AHB writes: %b (EXTEST, INTEST, done, request), expected 0010",
                           scan_captured));
    bist_access(1'b0, done, pass, fail_map);
    if (done !== 1'b0 || pass !== 1'b0)
      bench_fail($sformatf("BIST register after all-ones AHB writes: done %b pass %b, expected no run", done, pass));

    // adaptation still runs on every port, with the all-ones settings
    config_write(ADDR_MU, 32'hFFF);
    config_write(ADDR_DELTA, 32'hFFFFFFF);
    config_write(ADDR_PAVG, 32'hF);
    config_write(ADDR_CTRL, 32'hF);
    start_traffic();
    words_before = u_scoreboard.words_checked;
    for (int p = 0; p < 4; p++) begin
      accepted_before[p] = err_accepted[p];
      coef_seen[p] = 0;
    end
    repeat (1500) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++)
        coef_seen[p] += coef_valid_v[p];
    end
    for (int p = 0; p < 4; p++)
      if (err_accepted[p] == accepted_before[p] || coef_seen[p] == 0)
        bench_fail($sformatf("port %0d after all-ones writes: %0d samples accepted, %0d coefficient cycles", p,
                             err_accepted[p] - accepted_before[p], coef_seen[p]));
    expect_words_checked(words_before, "after all-ones writes");
    stop_traffic();
    drain(600);

    // Long averages from a power of zero, small samples and no DELTA, where
    // a power one LSB off changes the step. Errors of a few LSB keep the
    // scaled error below saturation.
    ref_amp = 1;
    for (int pavg = 9; pavg <= 12; pavg++) begin
      clk_reset(8);
      wait_clk_ready();
      config_write(ADDR_MU, 32'h1);
      config_write(ADDR_DELTA, 32'h0);
      config_write(ADDR_PAVG, 32'(pavg));
      config_write(ADDR_CTRL, 32'hF);
      wait_clear_done();
      words_before = u_scoreboard.words_checked;
      ref_enable = 1'b1;
      wait_clk(100);
      for (int p = 0; p < 4; p++)
        repeat (80)
          err_fifo[p].push_back({5'($urandom), 12'($urandom_range(0, 4)) - 12'd2, 12'($urandom_range(0, 4)) - 12'd2});
      for (int waited = 0; waited < 2000 && err_fifo[0].size() + err_fifo[1].size() + err_fifo[2].size()
                                             + err_fifo[3].size() > 0; waited++)
        @(posedge clk);
      ref_enable = 1'b0;
      drain(600);
      expect_words_checked(words_before, $sformatf("PAVG %0d", pavg));
    end
    ref_amp = 0;
    scan_drive = 1'b0;
    wait_clk(2);
    scan_zero_check = 1'b0;
  endtask

  // BIST TEST
  // Starts a run and checks the status over it: done low from the start,
  // not before 2,560 cycles and set soon after, then the fail map.
  task automatic bist_run_checked(input logic [15:0] expected_map, input bit second_start, input bit traffic,
                                  input string where);
    bit done;
    bit pass;
    logic [15:0] fail_map;
    int unsigned start_cycle;
    int unsigned capture_delay;

    bist_access(1'b1, done, pass, fail_map);
    start_cycle = jtag_update_cycle;

    fork
      begin
        if (traffic) begin
          wait_until_cycle(start_cycle + 20);
          expect_ports_idle(BIST_CYCLES - 60, {where, ": ports during the run"});
        end
      end
      begin
        bist_poll(done, pass, fail_map);
        if (done !== 1'b0 || pass !== 1'b0)
          bench_fail($sformatf("%s: status captured %0d cycles after the start: done %b pass %b, expected 0 and 0",
                               where, jtag_capture_cycle - start_cycle, done, pass));
        if (second_start) begin
          wait_until_cycle(start_cycle + 1000);
          bist_access(1'b1, done, pass, fail_map);
        end

        // Capture-DR is three tck edges after the scan starts.
        capture_delay = int'(3.0 * TCK_NS / clk_period_ns);
        wait_until_cycle(start_cycle + BIST_CYCLES - 15 - capture_delay);
        bist_poll(done, pass, fail_map);
        if (done !== 1'b0)
          bench_fail($sformatf("%s: done captured %0d cycles after the start, a run takes %0d", where,
                               jtag_capture_cycle - start_cycle, BIST_CYCLES));
        bist_poll(done, pass, fail_map);
        if (done !== 1'b1)
          bench_fail($sformatf("%s: done still 0 when captured %0d cycles after the start (run %0d cycles)", where,
                               jtag_capture_cycle - start_cycle, BIST_CYCLES));
        if (pass !== (expected_map == 16'h0) || fail_map !== expected_map)
          bench_fail($sformatf("%s: pass %b fail map 0x%04h, expected pass %b map 0x%04h", where, pass, fail_map,
                               expected_map == 16'h0, expected_map));
      end
    join
  endtask

  task automatic run_bist();
    bit done;
    bit pass;
    logic [15:0] fail_map;
    int port;
    int bank;
    string bank_names [4] = '{"coef0", "coef1", "ref0", "ref1"};

    control_monitors();
    start_engine(4'hF, MU_RESET, DELTA_RESET, PAVG_RESET);
    jtag_idle();
    bist_access(1'b0, done, pass, fail_map);
    if (done !== 1'b0 || pass !== 1'b0)
      bench_fail($sformatf("BIST status before any run: done %b pass %b, expected 0 and 0", done, pass));

    // idle engine, a second start during the run is ignored
    bist_run_checked(16'h0, 1'b1, 1'b0, "BIST on an idle engine");
    wait_clear_done();

    // one data bit stuck in port 2 ref1, fail map bit 4p+b = 11
    eca_mem_pkg::stuck_matches = 0;
    eca_mem_pkg::stuck_bit = $urandom_range(0, 31);
    eca_mem_pkg::stuck_value = 1'($urandom);
    eca_mem_pkg::stuck_instance = "u_port2.u_bank_ref1.u_sram";
    bist_run_checked(16'h0800, 1'b0, 1'b0, $sformatf("BIST with port 2 ref1 bit %0d stuck at %0d",
                                                     eca_mem_pkg::stuck_bit, eca_mem_pkg::stuck_value));
    if (eca_mem_pkg::stuck_matches != 1)
      bench_fail($sformatf("stuck-bit model: %0d macros took the fault, expected 1", eca_mem_pkg::stuck_matches));
    wait_clear_done();

    // one data bit stuck in a random macro
    port = $urandom_range(0, 3);
    bank = $urandom_range(0, 3);
    eca_mem_pkg::stuck_matches = 0;
    eca_mem_pkg::stuck_bit = $urandom_range(0, 31);
    eca_mem_pkg::stuck_value = 1'($urandom);
    eca_mem_pkg::stuck_instance = $sformatf("u_port%0d.u_bank_%s.u_sram", port, bank_names[bank]);
    bist_run_checked(16'h1 << (4 * port + bank), 1'b0, 1'b0, $sformatf("BIST with port %0d %s bit %0d stuck at %0d",
                     port, bank_names[bank], eca_mem_pkg::stuck_bit, eca_mem_pkg::stuck_value));
    eca_mem_pkg::stuck_instance = "";
    wait_clear_done();

    // start during traffic, then the clear and adaptation again
    start_traffic();
    wait_clk(800);
    bist_run_checked(16'h0, 1'b0, 1'b1, "BIST during traffic");
    expect_ports_serve(600, "after BIST during traffic");
    begin
      int unsigned words_before;
      words_before = u_scoreboard.words_checked;
      wait_clk(800);
      expect_words_checked(words_before, "after BIST during traffic");
    end
    stop_traffic();
    drain(600);
  endtask

  // TEST MODE TEST
  // Requests test mode with traffic running and scan pins toggling, checks
  // the entry, and returns once done has been captured at 1.
  task automatic test_mode_enter(input string where);
    bit request_seen;
    bit done;
    int unsigned request_cycle;

    scan_drive = 1'b1;
    scan_zero_check = 1'b1;
    wait_clk(20);
    scan_ctrl_access(1'b1, request_seen, done);
    request_cycle = jtag_update_cycle;
    if (request_seen !== 1'b0 || done !== 1'b1)
      bench_fail($sformatf("%s: SCAN_CTRL before the request: request %b done %b, expected 0 and 1", where,
                           request_seen, done));

    // test mode stays 0 through the zero pass, so scan_out is 0 there
    fork
      begin
        wait_until_cycle(request_cycle + 12);
        expect_ports_idle(240, {where, ": entry"});
        scan_zero_check = 1'b0;
      end
      begin
        wait_clk(20);
        expect_scan_ctrl(1'b1, 1'b0, {where, ": entry in progress"});
      end
    join

    // done is captured only after the wait the tester gives
    wait_until_cycle(request_cycle + MODE_CYCLES);
    expect_scan_ctrl(1'b1, 1'b1, {where, ": entered"});
    if (jtag_capture_cycle < request_cycle + MODE_CYCLES)
      bench_fail($sformatf("%s: done captured %0d cycles after the request, before the tester's wait", where,
                           jtag_capture_cycle - request_cycle));

    // done at 1 shows test mode at 1, so the macro models check their enables from here to the exit
    eca_mem_pkg::test_mode_window = 1'b1;
  endtask

  // After an exit both domains stay in reset until rst_n is pulsed. Then
  // adaptation restarts from zero coefficients, compared word for word.
  task automatic test_mode_restart(input string where);
    int unsigned words_before;

    fork
      expect_ports_idle(500, {where, ", before rst_n"});
      begin
        ahb_expect_ok(1'b0, ADDR_ID, 32'h0, 32'h0, 1'b0, {where, ", before rst_n: ID"});
        ahb_expect_ok(1'b0, ADDR_SYS, 32'h0, 32'h0, 1'b0, {where, ", before rst_n: SYS"});
        ahb_expect_ok(1'b0, ADDR_CTRL, 32'h0, 32'h0, 1'b0, {where, ", before rst_n: CTRL"});
        ahb_expect_ok(1'b1, ADDR_MU, 32'h123, 32'h0, 1'b0, {where, ", before rst_n: MU write"});
        ahb_expect_ok(1'b0, ADDR_MU, 32'h0, 32'h0, 1'b0, {where, ", before rst_n: MU"});
      end
    join

    eca_mem_pkg::read_zero_window = 1'b0;
    clk_reset(8);
    wait_clk_ready();
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, {where, ", after rst_n: ID"});
    expect_config(CONFIG_RESET, {where, ", after rst_n"});
    config_write(ADDR_CTRL, 32'hF);
    expect_ports_serve(256 + 200, {where, ", after rst_n"});
    words_before = u_scoreboard.words_checked;
    wait_clk(1200);
    expect_words_checked(words_before, {where, ", adaptation after rst_n"});
  endtask

  // A test-mode request that meets the end of a BIST run. The run is cut or
  // has ended, and the entry must still hold both domains in reset through
  // its own zero pass before test mode and done rise. offset counts tck
  // cycles between the two Update-DR states.
  localparam int BIST_REQUEST_FIRST = 372;
  localparam int BIST_REQUEST_LAST = 379;

  task automatic test_mode_after_bist(input int offset);
    bit done;
    bit pass;
    logic [15:0] fail_map;
    logic [63:0] captured;
    int unsigned request_cycle;
    string where;

    where = $sformatf("test-mode request %0d tck after a BIST start", offset);
    bist_access(1'b1, done, pass, fail_map);
    jtag_load(IR_SCAN_CTRL, where);
    repeat (offset - 15 - SCAN_CTRL_LENGTH)
      jtag_idle();
    jtag_dr(SCAN_CTRL_LENGTH, scan_ctrl_word(1'b1, 2'b00), captured);
    scan_request = 1'b1;
    request_cycle = jtag_update_cycle;

    fork
      begin
        wait_until_cycle(request_cycle + 12);
        expect_ports_idle(240, {where, ": entry"});
        scan_zero_check = 1'b0;
      end
      begin
        wait_until_cycle(request_cycle + 95);
        expect_scan_ctrl(1'b1, 1'b0, {where, ": zero pass"});
        if (jtag_capture_cycle >= request_cycle + 256)
          bench_fail($sformatf("%s: done captured %0d cycles after the request, after the zero pass", where,
                               jtag_capture_cycle - request_cycle));
      end
    join
    wait_until_cycle(request_cycle + MODE_CYCLES);
    expect_scan_ctrl(1'b1, 1'b1, {where, ": entered"});

    // trst_n ends test mode at once, and rst_n then releases both domains
    jtag_reset_to_idle(2);
    scan_request = 1'b0;
    wait_clk(2);
    scan_zero_check = 1'b1;
    wait_clk(18);
    expect_scan_ctrl(1'b0, 1'b1, {where, ", ended by trst_n"});
    clk_reset(8);
    wait_clk_ready();
    config_write(ADDR_CTRL, 32'hF);
    expect_ports_serve(256 + 200, {where, ", after rst_n"});
  endtask

  // R4 the first capture after the entry must load 0 from every macro. scan_en
  // is already 0 here, so the next clk edge is a capture, and the models check
  // their read outputs at it. The registers beside the macros are all in clk.
  task automatic scan_capture_check(input string where);
    int unsigned checked_before;
    int unsigned faults_before;

    @(negedge clk);
    if (scan_en !== 1'b0)
      bench_fail($sformatf("%s: scan_en %b at the capture", where, scan_en));
    checked_before = eca_mem_pkg::read_zero_checked;
    faults_before = eca_mem_pkg::read_zero_faults;
    @(negedge clk);
    if (eca_mem_pkg::read_zero_checked - checked_before != 16)
      bench_fail($sformatf("%s: %0d macro read outputs checked at the capture, expected 16", where,
                           eca_mem_pkg::read_zero_checked - checked_before));
    if (eca_mem_pkg::read_zero_faults != faults_before)
      bench_fail($sformatf("%s: %0d macros show a functional word at the capture", where,
                           eca_mem_pkg::read_zero_faults - faults_before));
  endtask

  // Counts the macros whose read output is not 0 at the next clk edge.
  task automatic survey_read_outputs(output int nonzero);
    eca_mem_pkg::read_nonzero = 0;
    eca_mem_pkg::read_surveyed = 0;
    @(negedge clk);
    eca_mem_pkg::read_survey = 1'b1;
    @(negedge clk);
    eca_mem_pkg::read_survey = 1'b0;
    nonzero = eca_mem_pkg::read_nonzero;
    if (eca_mem_pkg::read_surveyed != 16)
      bench_fail($sformatf("%0d macros surveyed, expected 16", eca_mem_pkg::read_surveyed));
  endtask

  // R4 coefficients and reference samples read in functional operation must
  // not reach a capture. Test mode is entered after traffic, and a TAP reset
  // then ends it without the zero pass, so the read outputs must stay 0 until
  // rst_n restarts the block.
  task automatic run_scan_leak();
    int nonzero;

    control_monitors();
    start_engine(4'hF, 12'h0A0, 28'h0000300, 4'd2);
    jtag_idle();
    start_traffic();
    wait_clk(1500);
    survey_read_outputs(nonzero);
    $display("bench: %0d of 16 macros hold a word that is not 0 before the request", nonzero);
    if (nonzero < 8)
      bench_fail($sformatf("only %0d macros hold a functional word before the request", nonzero));

    test_mode_enter("scan leak");
    scan_capture_check("scan leak");
    wait_clk(50);

    jtag_reset_to_idle(2);
    eca_mem_pkg::read_zero_window = 1'b1;
    scan_request = 1'b0;
    wait_clk(2);
    scan_zero_check = 1'b1;
    wait_clk(18);
    expect_scan_ctrl(1'b0, 1'b1, "scan leak: test mode ended by trst_n");
    test_mode_restart("scan leak: after trst_n in test mode");

    stop_traffic();
    drain(600);
    scan_drive = 1'b0;
    wait_clk(2);
    scan_zero_check = 1'b0;
  endtask

  // SCAN FLUSH
  // Right after an entry the flops without a reset still hold functional
  // data, so scan_out must stay 0 until the chains have shifted through once,
  // and a capture before that starts the count again. The RTL ties the chain
  // tails to 0, so here scan_out reads 0 whatever the gate does. The gate
  // itself is tested at the controller's pins (eca_test_ctrl_tb) and in the
  // stitched netlist by the scan shift simulation. After the flush scan_out
  // carries chain data in a netlist, so it is not compared here. The
  // scoreboard is off line in test mode.
  localparam int SCAN_LONGEST = 853;

  task automatic scan_shift_zero(input int cycles, input string where);
    int faults;
    faults = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (scan_out !== 16'h0 && faults < 4) begin
        faults++;
        bench_fail($sformatf("%s: scan_out = 0x%04h after %0d shifts, expected 0 until the flush ends (Test mode)",
                             where, scan_out, cycle));
      end
      scan_en = 1'b1;
      scan_in = 16'($urandom);
    end
    @(negedge clk);
    if (scan_out !== 16'h0)
      bench_fail($sformatf("%s: scan_out = 0x%04h after %0d shifts, expected 0 until the flush ends (Test mode)",
                           where, scan_out, cycles));
  endtask

  task automatic scan_flush(input string where);
    scan_drive = 1'b0;
    scan_zero_check = 1'b0;
    scan_by_test = 1'b1;

    // part of a flush, a capture, then all but the last shift
    scan_shift_zero(SCAN_LONGEST / 2, {where, ", first shifts"});
    scan_en = 1'b0;
    scan_shift_zero(SCAN_LONGEST - 1, {where, ", shifts after a capture"});

    // the last flush shift, then a full load and a capture
    repeat (SCAN_LONGEST + 1) begin
      scan_en = 1'b1;
      scan_in = 16'($urandom);
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk);
    scan_by_test = 1'b0;
  endtask

  task automatic scan_mode_exit(input string where);
    bit request_seen;
    bit done;
    int unsigned exit_cycle;

    scan_ctrl_access(1'b0, request_seen, done);
    eca_mem_pkg::read_zero_window = 1'b1;
    exit_cycle = jtag_update_cycle;
    fork
      begin
        wait_until_cycle(exit_cycle + 12);
        scan_zero_check = 1'b1;
      end
      begin
        wait_clk(20);
        expect_scan_ctrl(1'b0, 1'b0, {where, " exit in progress"});
      end
    join
    wait_until_cycle(exit_cycle + MODE_CYCLES);
    expect_scan_ctrl(1'b0, 1'b1, {where, " left"});
  endtask

  // Traffic and a bus write leave functional data in flops without a reset
  // (held samples and errors, the last AHB write) before the entry.
  task automatic run_scan_flush();
    control_monitors();
    start_engine(4'hF, 12'h0A0, 28'h0000300, 4'd2);
    jtag_idle();
    start_traffic();
    wait_clk(1500);
    config_write(ADDR_MU, 32'h5A5);

    test_mode_enter("scan flush");
    scan_flush("scan flush");
    scan_mode_exit("scan flush");
    test_mode_restart("after the scan flush");

    stop_traffic();
    drain(600);
    scan_drive = 1'b0;
    wait_clk(2);
    scan_zero_check = 1'b0;
  endtask

  // CORE WRAPPER
  // The wrapper is seen at the pins only. INTEST and EXTEST put an input cell
  // in front of the core and an output cell behind it, so a read without
  // wait states shows its word two hclk cycles later than in functional
  // mode, and an error sample reaches the core one clk cycle late.
  //
  // At RTL the chains are not stitched, so no cell can be loaded or unloaded
  // through scan. The cells are seen here only where the core carries a
  // value from an input to an output in test mode. Left to the pattern
  // simulation of the final netlist are:
  // - ahb_haddr[1:0], ahb_htrans[0], ahb_hsize and ahb_hwdata[31:28], which
  //   the core never reads,
  // - err<p>_i and err<p>_q, and ref_valid and ref_data, which reach an
  //   output only through the product with reference samples, and those read
  //   as 0 in test mode because the macro enables are held low,
  // - a one in coef<p>_data (every coefficient is 0 in test mode, for the
  //   same reason), in coef<p>_addr bit 0 (always an even tap) and in
  //   ahb_hrdata[31:28] (no register is that wide).
  localparam int WRAP_CYCLES = 40;
  localparam int WRAP_CLEAR_CYCLES = 400;
  localparam int UPDATE_FIRST = 10;   // negedge after the sampling edge that shows taps 14 and 15

  bit          wrap_hold_check = 1'b0;
  int          wrap_hold_cycles = 0;
  int          wrap_hold_faults = 0;
  logic [31:0] wrap_rdata [WRAP_CYCLES];
  logic        wrap_readyout [WRAP_CYCLES];
  logic        wrap_resp [WRAP_CYCLES];

  // INTEST holds the control outputs in every clk and hclk cycle.
  task automatic wrap_hold_monitor();
    fork
      forever begin
        @(negedge clk);
        if (wrap_hold_check) begin
          wrap_hold_cycles++;
          if ((err_ready_v !== 4'h0 || coef_valid_v !== 4'h0) && wrap_hold_faults < 4) begin
            wrap_hold_faults++;
            bench_fail($sformatf("INTEST: err_ready %b coef_valid %b, expected both held at 0", err_ready_v,
                                 coef_valid_v));
          end
        end
      end
      forever begin
        @(negedge hclk);
        if (wrap_hold_check && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) && wrap_hold_faults < 4) begin
          wrap_hold_faults++;
          bench_fail($sformatf("INTEST: hreadyout %b hresp %b, expected held at 1 and 0", ahb_hreadyout, ahb_hresp));
        end
      end
    join_none
  endtask

  // One address phase of one hclk cycle, then an idle bus with the write
  // data held, without waiting for HREADYOUT, which the wrapper holds or
  // delays. Cycle 0 is the address phase, and every cycle is sampled
  // mid-cycle.
  task automatic wrap_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit select,
                               input bit active, input bit ready);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = select;
    ahb_htrans = active ? 2'b10 : 2'b00;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    hready_low = !ready;
    for (int cycle = 0; cycle < WRAP_CYCLES; cycle++) begin
      @(negedge hclk);
      wrap_rdata[cycle] = ahb_hrdata;
      wrap_readyout[cycle] = ahb_hreadyout;
      wrap_resp[cycle] = ahb_hresp;
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (cycle == 0) begin
        ahb_idle_bus();
        hready_low = 1'b0;
        ahb_hwdata = wdata;
      end
    end
  endtask

  // A read through the cells. A register without wait states must show the
  // old word in cycle 2 and the new one from cycle 3.
  task automatic wrap_read(input logic [11:0] addr, input logic [31:0] expected, input bit no_wait, input string where);
    logic [31:0] previous;
    previous = ahb_hrdata;
    wrap_transfer(1'b0, addr, 32'h0, 1'b1, 1'b1, 1'b1);
    if (no_wait && (wrap_rdata[2] !== previous || wrap_rdata[3] !== expected))
      bench_fail($sformatf("%s: read 0x%03h through the wrapper cells showed 0x%08h, 0x%08h in cycles 2 and 3, expected 0x%08h, 0x%08h",
                           where, addr, wrap_rdata[2], wrap_rdata[3], previous, expected));
    if (wrap_rdata[WRAP_CYCLES - 1] !== expected)
      bench_fail($sformatf("%s: read 0x%03h through the wrapper cells ended with 0x%08h, expected 0x%08h", where, addr,
                           wrap_rdata[WRAP_CYCLES - 1], expected));
  endtask

  task automatic wrap_write(input logic [11:0] addr, input logic [31:0] data);
    wrap_transfer(1'b1, addr, data, 1'b1, 1'b1, 1'b1);
  endtask

  // An address phase that the core must ignore leaves the read data alone.
  task automatic wrap_ignored(input bit select, input bit active, input bit ready, input string where);
    logic [31:0] previous;
    previous = ahb_hrdata;
    wrap_transfer(1'b0, 12'h100, 32'h0, select, active, ready);
    for (int cycle = 0; cycle < WRAP_CYCLES; cycle++)
      if (wrap_rdata[cycle] !== previous) begin
        bench_fail($sformatf("%s: read of 0x100 with hsel %b htrans %b hready %b changed hrdata to 0x%08h in cycle %0d",
                             where, select, {active, 1'b0}, ready, wrap_rdata[cycle], cycle));
        break;
      end
  endtask

  // Every input cell of the bus that the core reads, with each bit both ways,
  // and every read data bit that a register drives both ways.
  task automatic wrap_bus_cases(input string where);
    wrap_read(12'h100, 32'h0, 1'b1, {where, ", unmapped"});
    wrap_read(ADDR_ID, ID_VALUE, 1'b1, {where, ", ID"});
    for (int bit_index = 2; bit_index < 12; bit_index++) begin
      logic [11:0] addr;
      logic [31:0] expected;
      bit no_wait;
      addr = 12'h1 << bit_index;
      no_wait = (addr != ADDR_CTRL && addr != ADDR_PAVG);
      expected = (addr == ADDR_SYS) ? 32'h1 : (addr == ADDR_PAVG) ? {28'h0, PAVG_RESET} : 32'h0;
      wrap_read(addr, expected, no_wait, $sformatf("%s, haddr bit %0d", where, bit_index));
      wrap_read(ADDR_ID, ID_VALUE, 1'b1, $sformatf("%s, ID after haddr bit %0d", where, bit_index));
    end
    wrap_ignored(1'b0, 1'b1, 1'b1, {where, ", hsel 0"});
    wrap_ignored(1'b1, 1'b0, 1'b1, {where, ", htrans IDLE"});
    wrap_ignored(1'b1, 1'b1, 1'b0, {where, ", hready 0"});
    wrap_write(ADDR_DELTA, 32'hFFFFFFFF);
    wrap_read(ADDR_DELTA, 32'h0FFFFFFF, 1'b0, {where, ", DELTA all ones"});
    wrap_read(ADDR_ID, ID_VALUE, 1'b1, {where, ", ID after DELTA"});
    wrap_write(ADDR_DELTA, 32'h0);
    wrap_read(ADDR_DELTA, 32'h0, 1'b0, {where, ", DELTA all zeros"});
    wrap_write(ADDR_DELTA, {4'h0, DELTA_RESET});
    wrap_write(ADDR_CTRL, 32'hF);
    wrap_read(ADDR_CTRL, 32'hF, 1'b0, {where, ", CTRL"});
  endtask

  // In EXTEST the pins show the core's response two cycles late. A wait
  // state starts in cycle 3, and an ERROR is cycle 3 with HREADYOUT 0 and
  // cycle 4 with both 1.
  task automatic wrap_response(input bit error, input string where);
    int first_low;
    int lows;
    int last_low;
    wrap_transfer(1'b0, ADDR_MU, 32'h0, 1'b1, 1'b1, 1'b1);
    first_low = -1;
    last_low = -1;
    lows = 0;
    for (int cycle = 0; cycle < WRAP_CYCLES; cycle++)
      if (wrap_readyout[cycle] === 1'b0) begin
        if (first_low < 0)
          first_low = cycle;
        last_low = cycle;
        lows++;
      end
    if (error) begin
      for (int cycle = 0; cycle < WRAP_CYCLES; cycle++)
        if (wrap_readyout[cycle] !== (cycle != 3) || wrap_resp[cycle] !== (cycle == 3 || cycle == 4)) begin
          bench_fail($sformatf("%s: ERROR through the wrapper cells: cycle %0d hreadyout %b hresp %b, expected %b %b", where,
                               cycle, wrap_readyout[cycle], wrap_resp[cycle], cycle != 3, cycle == 3 || cycle == 4));
          break;
        end
    end
    else begin
      if (first_low != 3 || lows < 3 || last_low != first_low + lows - 1 || last_low >= WRAP_CYCLES - 1)
        bench_fail($sformatf("%s: wait states through the wrapper cells in cycles %0d to %0d (%0d low), expected a run from cycle 3",
                             where, first_low, last_low, lows));
      foreach (wrap_resp[cycle])
        if (wrap_resp[cycle] !== 1'b0) begin
          bench_fail($sformatf("%s: hresp 1 in cycle %0d of an OKAY read", where, cycle));
          break;
        end
    end
  endtask

  // An error sample on the pins for one clk cycle. The core takes it from its
  // cell one cycle later, so taps 0 and 1 are sampled at the east edge 18
  // edges after the one that sampled the pin, one more than the idle
  // latency, and taps 14 and 15 seven edges before. valid 0 must leave the
  // stream alone.
  task automatic wrap_error(input int p, input logic [4:0] subband, input bit valid, input bit valid_shown,
                            input string where);
    logic [17:0] addr [WRAP_CYCLES];
    logic [3:0]  shown [WRAP_CYCLES];
    logic [17:0] previous;
    logic [17:0] expected;
    bit          failed;

    @(negedge clk);
    previous = (p == 0) ? coef0_addr : (p == 1) ? coef1_addr : (p == 2) ? coef2_addr : coef3_addr;
    err_pins_direct = 1'b1;
    direct_valid = '0;
    direct_valid[p] = valid;
    direct_item[p] = {subband, 12'($urandom), 12'($urandom)};
    @(posedge clk);
    for (int cycle = 0; cycle < WRAP_CYCLES; cycle++) begin
      @(negedge clk);
      direct_valid = '0;
      addr[cycle] = (p == 0) ? coef0_addr : (p == 1) ? coef1_addr : (p == 2) ? coef2_addr : coef3_addr;
      shown[cycle] = coef_valid_v;
    end

    failed = 1'b0;
    for (int cycle = 0; cycle < WRAP_CYCLES && !failed; cycle++) begin
      int pair;
      pair = 7 - (cycle - UPDATE_FIRST);
      if (valid && pair >= 0 && pair <= 7)
        expected = {subband, 4'(2 * pair + 1), subband, 4'(2 * pair)};
      else if (valid && pair < 0)
        expected = {subband, 4'd1, subband, 4'd0};
      else
        expected = previous;
      if (addr[cycle] !== expected) begin
        bench_fail($sformatf("%s: port %0d error valid %b subband %0d: coef_addr %05h in cycle %0d after the pin was sampled, expected %05h",
                             where, p, valid, subband, addr[cycle], cycle, expected));
        failed = 1'b1;
      end
      if (valid_shown && shown[cycle] !== ((valid && pair >= 0 && pair <= 7) ? 4'(1 << p) : 4'h0)) begin
        bench_fail($sformatf("%s: port %0d error valid %b: coef_valid %b in cycle %0d after the pin was sampled", where,
                             p, valid, shown[cycle], cycle));
        failed = 1'b1;
      end
    end
    err_pins_direct = 1'b0;
  endtask

  task automatic wrap_error_cases(input bit valid_shown, input string where);
    for (int p = 0; p < 4; p++) begin
      wrap_error(p, 5'b10101, 1'b1, valid_shown, where);
      wrap_error(p, 5'b01010, 1'b1, valid_shown, where);
      wrap_error(p, 5'b11111, 1'b0, valid_shown, where);
    end
  endtask

  // Pulses rst_n, which in test mode resets the core at once, and follows
  // the clear that each port then streams: the cycle from the release in
  // which err_ready rises on every port, the one in which coef_valid falls,
  // and the first pair of the clear. The addresses must run through the
  // 256 bank addresses in order, with zero data.
  task automatic wrap_clear(output int ready_rise, output int valid_fall, output int first_pair, input string where);
    logic [17:0] addr [4];
    logic [63:0] data [4];
    bit          seen_valid;
    int          faults;

    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(8);
    @(negedge clk);
    rst_n = 1'b1;
    ready_rise = -1;
    valid_fall = -1;
    first_pair = -1;
    seen_valid = 1'b0;
    faults = 0;
    for (int cycle = 0; cycle < WRAP_CLEAR_CYCLES; cycle++) begin
      @(negedge clk);
      addr = '{coef0_addr, coef1_addr, coef2_addr, coef3_addr};
      data = '{coef0_data, coef1_data, coef2_data, coef3_data};
      if (ready_rise < 0 && err_ready_v === 4'hF)
        ready_rise = cycle;
      if (coef_valid_v === 4'hF)
        seen_valid = 1'b1;
      if (seen_valid && valid_fall < 0 && coef_valid_v === 4'h0)
        valid_fall = cycle;
      if (first_pair < 0 && addr[0] === 18'h00200)
        first_pair = cycle;
      for (int p = 0; p < 4; p++) begin
        logic [17:0] expected;
        expected = 18'h0;
        if (first_pair >= 0 && cycle - first_pair < 256)
          expected = {8'(cycle - first_pair), 1'b1, 8'(cycle - first_pair), 1'b0};
        else if (first_pair >= 0)
          expected = {8'd255, 1'b1, 8'd255, 1'b0};
        if ((cycle >= 2 || first_pair >= 0) && (addr[p] !== expected || data[p] !== 64'h0) && faults < 4) begin
          faults++;
          bench_fail($sformatf("%s: port %0d clear in cycle %0d after rst_n: coef_addr %05h data %016h, expected %05h and 0",
                               where, p, cycle, addr[p], data[p], expected));
        end
      end
    end
    if (first_pair < 0)
      bench_fail($sformatf("%s: no clear on coef_addr within %0d cycles of rst_n", where, WRAP_CLEAR_CYCLES));
    $display("bench: %s: after rst_n err_ready rose in cycle %0d, coef_valid fell in cycle %0d, first clear pair in cycle %0d",
             where, ready_rise, valid_fall, first_pair);
  endtask

  // A config read with rst_n low ends in ERROR. hclk is stopped once the
  // output cells hold its first cycle, EXTEST is selected through the TAP
  // alone, and the pins must then show those cells: HREADYOUT 0 and HRESP 1.
  // clk keeps running, since the wrapper mode is taken up in clk.
  task automatic wrap_frozen_error(input string where);
    logic [3:0] captured;

    @(negedge clk);
    rst_n = 1'b0;
    wait_hclk(4);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = ADDR_MU;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_idle_bus();
    wait_hclk(2);
    hclk_run = 1'b0;
    @(negedge hclk);
    #(2.0 * HCLK_NS);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      bench_fail($sformatf("%s: hclk stopped in INTEST: hreadyout %b hresp %b, expected held at 1 and 0", where,
                           ahb_hreadyout, ahb_hresp));
    wrap_hold_check = 1'b0;
    scan_ctrl_write(1'b1, 2'b10, captured);
    wait_clk(8);
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
      bench_fail($sformatf("%s: hclk stopped, EXTEST: hreadyout %b hresp %b, expected the cells' 0 and 1", where,
                           ahb_hreadyout, ahb_hresp));
    hclk_run = 1'b1;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
      bench_fail($sformatf("%s: first hclk edge after the stop: hreadyout %b hresp %b, expected 1 and 1", where,
                           ahb_hreadyout, ahb_hresp));
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      bench_fail($sformatf("%s: second hclk edge after the stop: hreadyout %b hresp %b, expected 1 and 0", where,
                           ahb_hreadyout, ahb_hresp));
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Each exit keeps a wrapper bit in the TAP. It must not act in functional
  // operation, so the scoreboard's run after rst_n passes.
  task automatic wrap_exit(input logic [1:0] wrapper, input string where);
    logic [3:0] captured;
    wrap_hold_check = 1'b0;
    eca_mem_pkg::read_zero_window = 1'b1;
    scan_ctrl_write(1'b0, wrapper, captured);
    wait_clk(MODE_CYCLES);
    expect_scan_ctrl(1'b0, 1'b1, {where, ": left"});
    start_traffic();
    test_mode_restart(where);
    stop_traffic();
    drain(600);
  endtask

  task automatic run_wrapper_cases();
    logic [31:0] ones [4] = '{32'hF, 32'hFFF, 32'hFFFFFFF, 32'hF};
    logic [31:0] zeros [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
    logic [3:0] captured;
    int ready_plain;
    int valid_plain;
    int first_plain;
    int ready_cells;
    int valid_cells;
    int first_cells;

    stop_traffic();
    drain(600);

    // TEST MODE WITHOUT A WRAPPER MODE
    // Bus writes of ones and zeros to every word address reach no wrapper
    // bit: SCAN_CTRL reads them 0, and the plain master still works.
    scan_wrapper = 2'b00;
    test_mode_enter("wrapper: test mode");
    wait_clk(300);
    for (int address = 0; address < 4096; address += 4)
      ahb_expect_ok(1'b1, 12'(address), 32'hFFFFFFFF, 32'h0, 1'b0, "wrapper: all-ones bus write in test mode");
    expect_config(ones, "wrapper: all-ones bus writes in test mode");
    for (int address = 0; address < 4096; address += 4)
      ahb_expect_ok(1'b1, 12'(address), 32'h0, 32'h0, 1'b0, "wrapper: all-zeros bus write in test mode");
    expect_config(zeros, "wrapper: all-zeros bus writes in test mode");
    expect_scan_ctrl(1'b1, 1'b1, "wrapper: test mode after the bus writes");
    wrap_clear(ready_plain, valid_plain, first_plain, "wrapper: test mode");

    // INTEST
    scan_ctrl_write(1'b1, 2'b01, captured);
    if (captured !== 4'b0011)
      bench_fail($sformatf("wrapper: SCAN_CTRL %b before INTEST, expected 0011", captured));
    wait_clk(4);
    wrap_hold_check = 1'b1;
    expect_scan_ctrl(1'b1, 1'b1, "wrapper: INTEST");
    wrap_clear(ready_cells, valid_cells, first_cells, "wrapper: INTEST");
    if (first_cells != first_plain)
      bench_fail($sformatf("wrapper: INTEST clear's first pair in cycle %0d after rst_n, %0d without a wrapper mode",
                           first_cells, first_plain));
    wrap_bus_cases("wrapper: INTEST");
    wrap_error_cases(1'b0, "wrapper: INTEST");
    wrap_frozen_error("wrapper: INTEST to EXTEST with hclk stopped");

    // EXTEST
    expect_scan_ctrl(1'b1, 1'b1, "wrapper: EXTEST");
    wrap_clear(ready_cells, valid_cells, first_cells, "wrapper: EXTEST");
    if (ready_cells != ready_plain + 1 || valid_cells != valid_plain || first_cells != first_plain)
      bench_fail($sformatf("wrapper: EXTEST after rst_n: err_ready rose in cycle %0d, coef_valid fell in %0d, first pair in %0d; expected %0d, %0d and %0d",
                           ready_cells, valid_cells, first_cells, ready_plain + 1, valid_plain, first_plain));
    wrap_bus_cases("wrapper: EXTEST");
    wrap_response(1'b0, "wrapper: EXTEST");
    wrap_error_cases(1'b1, "wrapper: EXTEST");
    @(negedge clk);
    rst_n = 1'b0;
    wait_hclk(4);
    wrap_response(1'b1, "wrapper: EXTEST with rst_n low");
    @(negedge clk);
    rst_n = 1'b1;
    wrap_exit(2'b10, "wrapper: after an exit from EXTEST");

    // INTEST AGAIN
    scan_wrapper = 2'b01;
    test_mode_enter("wrapper: INTEST entered again");
    wrap_hold_check = 1'b1;
    wrap_clear(ready_cells, valid_cells, first_cells, "wrapper: INTEST entered again");
    wrap_write(ADDR_CTRL, 32'hF);
    wrap_error(0, 5'b10101, 1'b1, 1'b0, "wrapper: INTEST entered again");
    wrap_exit(2'b01, "wrapper: after an exit from INTEST");
    $display("bench: wrapper: %0d clk cycles checked with the control outputs held", wrap_hold_cycles);
    if (wrap_hold_cycles < 1000)
      bench_fail($sformatf("wrapper: only %0d clk cycles checked in INTEST", wrap_hold_cycles));
    start_traffic();
  endtask

  // R4 functional state must not reach the scan chains. Test mode is entered
  // after traffic and left again, and adaptation must restart from zero.
  task automatic run_test_mode();
    bit out;
    int unsigned exit_cycle;

    control_monitors();
    wrap_hold_monitor();
    start_engine(4'hF, 12'h0A0, 28'h0000300, 4'd2);
    jtag_idle();
    start_traffic();
    wait_clk(1500);

    // the first capture, a flush, then exit by writing the request to 0
    test_mode_enter("test mode");
    scan_capture_check("test mode");
    scan_flush("test mode");
    scan_mode_exit("test mode");
    test_mode_restart("after test mode");
    run_wrapper_cases();

    // exit from INTEST through Test-Logic-Reset reached by TMS, which clears
    // the request and the wrapper mode and runs the exit sequence
    wait_clk(300);
    scan_wrapper = 2'b01;
    test_mode_enter("second test mode");
    wrap_hold_check = 1'b1;
    wait_clk(100);
    wrap_hold_check = 1'b0;
    eca_mem_pkg::test_mode_window = 1'b0;
    eca_mem_pkg::read_zero_window = 1'b1;
    repeat (5)
      jtag_step(1'b1, 1'b0, out);
    jtag_idle();
    scan_request = 1'b0;
    scan_wrapper = 2'b00;
    exit_cycle = clk_cycle;
    fork
      begin
        wait_clk(12);
        scan_zero_check = 1'b1;
      end
      begin
        wait_clk(20);
        expect_scan_ctrl(1'b0, 1'b0, "test mode exit by Test-Logic-Reset in progress");
      end
    join
    wait_until_cycle(exit_cycle + MODE_CYCLES);
    expect_scan_ctrl(1'b0, 1'b1, "test mode left by Test-Logic-Reset");
    test_mode_restart("after Test-Logic-Reset in test mode");

    // requests placed one tck apart across the end of a BIST run
    wait_clk(300);
    for (int offset = BIST_REQUEST_FIRST; offset <= BIST_REQUEST_LAST; offset++)
      test_mode_after_bist(offset);

    stop_traffic();
    drain(600);
    scan_drive = 1'b0;
    wait_clk(2);
    scan_zero_check = 1'b0;
  endtask

  // RESETS TEST
  task automatic run_resets();
    logic [31:0] config_values [4] = '{32'hF, 32'h0A0, 32'h0000400, 32'h3};
    logic [31:0] data;
    logic resp;
    bit done;
    bit pass;
    bit request_seen;
    logic [15:0] fail_map;
    int unsigned words_before;
    int unsigned release_cycle;

    control_monitors();
    start_engine(4'hF, 12'h0A0, 28'h0000400, 4'd3);
    jtag_idle();
    start_traffic();
    wait_clk(1200);

    // rst_n ALONE
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    fork
      expect_ports_idle(450, "rst_n low");
      begin
        wait_hclk(4);
        ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, "ID with rst_n low");
        ahb_expect_ok(1'b0, ADDR_SYS, 32'h0, 32'h0, 1'b1, "SYS with rst_n low");
        ahb_expect_error(1'b0, ADDR_CTRL, 32'h0, "CTRL read with rst_n low");
        ahb_expect_error(1'b1, ADDR_MU, 32'h7FF, "MU write with rst_n low");
      end
      jtag_check_idcode("TAP with rst_n low");
    join

    // an error sample, a configuration access and a TAP step in the first cycle after release
    @(posedge clk);
    #(0.4);
    rst_n = 1'b1;
    release_cycle = clk_cycle;
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        if (err_valid_v !== 4'hF)
          bench_fail($sformatf("no error sample offered in the first cycle after rst_n (valid %b)", err_valid_v));
      end
      ahb_expect_error(1'b0, ADDR_CTRL, 32'h0, "CTRL read in the first cycle after rst_n");
      jtag_check_idcode("TAP in the first cycle after rst_n");
    join

    // R12 the configuration returns to its reset values and the write in reset is lost
    wait_clk_ready();
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, "ID after rst_n");
    expect_config(CONFIG_RESET, "after rst_n alone");

    // R3 samples offered from the first cycle wait for the clear and read
    // the history not yet received as zero.
    // R8 the reference source follows the integration rule after rst_n.
    config_write(ADDR_CTRL, 32'hF);
    expect_ports_serve(256 + 200, "after rst_n alone");
    words_before = u_scoreboard.words_checked;
    wait_clk(1200);
    expect_words_checked(words_before, "after rst_n alone");

    // hresetn ALONE, cutting a configuration read
    stop_traffic();
    drain(400);
    config_write(ADDR_MU, 32'h0A0);
    config_write(ADDR_DELTA, 32'h0000400);
    config_write(ADDR_PAVG, 32'h3);
    wait_clk(40);
    start_traffic();
    wait_clk(400);
    words_before = u_scoreboard.words_checked;
    fork
      ahb_read(ADDR_DELTA, data, resp);
      begin
        wait (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
        wait_hclk($urandom_range(1, 3));
        #(HCLK_NS * 0.25);
        hresetn = 1'b0;
      end
    join

    // R12 the clk domain runs on with its configuration meanwhile
    fork
      jtag_check_idcode("TAP with hresetn low");
      wait_hclk(300);
    join
    expect_words_checked(words_before, "hresetn low");
    @(posedge hclk);
    #(0.4);
    hresetn = 1'b1;
    ahb_expect_ok(1'b0, ADDR_MU, 32'h0, 32'h0A0, 1'b0, "MU read in the first cycle after hresetn");
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, "ID after hresetn");
    expect_config(config_values, "after hresetn alone");
    words_before = u_scoreboard.words_checked;
    wait_clk(400);
    expect_words_checked(words_before, "after hresetn alone");

    // trst_n ALONE, the engine runs on and the TAP answers from the first edge
    words_before = u_scoreboard.words_checked;
    fork
      begin
        logic [63:0] captured;
        jtag_reset_to_idle(12);
        jtag_dr(32, 64'h0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
          bench_fail($sformatf("IDCODE from the first tck edge after trst_n: 0x%08h", captured[31:0]));
      end
      begin
        @(negedge trst_n);
        wait_hclk(5);
        ahb_expect_ok(1'b0, ADDR_MU, 32'h0, 32'h0A0, 1'b0, "MU read with trst_n low");
        @(posedge trst_n);
        ahb_expect_ok(1'b0, ADDR_MU, 32'h0, 32'h0A0, 1'b0, "MU read in the first cycle after trst_n");
      end
    join
    wait_clk(300);
    expect_words_checked(words_before, "trst_n alone");

    // trst_n during a BIST run stops it and the ports restart
    bist_access(1'b1, done, pass, fail_map);
    wait_until_cycle(jtag_update_cycle + 1000);
    jtag_reset_to_idle(2);
    release_cycle = clk_cycle;
    expect_ports_serve(256 + 150, "trst_n during BIST");
    words_before = u_scoreboard.words_checked;
    wait_clk(800);
    expect_words_checked(words_before, "after trst_n during BIST");

    // trst_n in EXTEST ends test mode at once without the zero pass, clears
    // the wrapper mode, and both domains then stay in reset until rst_n is
    // pulsed
    scan_wrapper = 2'b10;
    test_mode_enter("test mode before trst_n");
    wait_clk(100);
    jtag_reset_to_idle(2);
    eca_mem_pkg::read_zero_window = 1'b1;
    scan_request = 1'b0;
    wait_clk(2);
    scan_zero_check = 1'b1;
    wait_clk(18);
    expect_scan_ctrl(1'b0, 1'b1, "test mode ended by trst_n");
    test_mode_restart("after trst_n in test mode");
    stop_traffic();
    drain(600);
    scan_drive = 1'b0;
    wait_clk(2);
    scan_zero_check = 1'b0;
  endtask

  // MINIMUM RESETS TEST
  logic [31:0] min_config [4];

  task automatic random_config();
    min_config[0] = 32'hF;
    min_config[1] = 32'($urandom_range(32'h020, 32'h3FF));
    min_config[2] = 32'($urandom_range(0, 32'h3FFF));
    min_config[3] = 32'($urandom_range(0, 15));
  endtask

  task automatic write_config();
    config_write(ADDR_MU, min_config[1]);
    config_write(ADDR_DELTA, min_config[2]);
    config_write(ADDR_PAVG, min_config[3]);
    config_write(ADDR_CTRL, min_config[0]);
  endtask

  task automatic random_traffic();
    ref_pattern = 1;
    ref_enable = 1'b1;
    for (int p = 0; p < 4; p++) begin
      err_order[p] = $urandom_range(0, 2);
      err_gap[p] = $urandom_range(0, 3);
    end
    err_enable = 4'hF;
  endtask

  // Asserts the chosen resets together at a random phase and releases
  // each after exactly its minimum, which is 8 clk cycles for rst_n (more
  // than 40 ns), 4 hclk cycles for hresetn and 8 clk cycles for trst_n (more
  // than one tck cycle).
  task automatic pulse_min_resets(input bit clk_domain, input bit bus, input bit tap);
    real clk_low;
    real tap_low;
    clk_low = 8.0 * clk_period_ns;
    if (clk_low < 40.0)
      clk_low = 40.0;
    tap_low = 8.0 * clk_period_ns;
    if (tap_low < TCK_NS)
      tap_low = TCK_NS;
    if (tap)
      tms = 1'b1;
    if (clk_domain)
      rst_n = 1'b0;
    if (bus)
      hresetn = 1'b0;
    if (tap)
      trst_n = 1'b0;
    fork
      if (clk_domain) begin
        #(clk_low);
        rst_n = 1'b1;
      end
      if (bus) begin
        #(4.0 * HCLK_NS);
        hresetn = 1'b1;
      end
      if (tap) begin
        #(tap_low);
        trst_n = 1'b1;
      end
    join
  endtask

  // After a reset the configuration must read as expected, the TAP must
  // answer and adaptation is checked word for word over a burst of traffic.
  task automatic check_block_after(input bit clk_domain, input int burst, input string where);
    int unsigned words_before;
    bit out;
    if (clk_domain) begin
      wait_clk_ready();
      expect_config(CONFIG_RESET, where);
      write_config();
      wait_clear_done();
    end
    else begin
      expect_config(min_config, where);
    end
    ahb_expect_ok(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b1, where);
    jtag_step(1'b0, 1'b0, out);
    jtag_check_idcode(where);
    if (burst > 0) begin
      words_before = u_scoreboard.words_checked;
      random_traffic();
      wait_clk(burst);
      stop_traffic();
      drain(400);
      expect_words_checked(words_before, where);
    end
  endtask

  // R12 a reset in any cycle of the configuration handshake. Sweeps the
  // assertion in clk-period steps from one hclk cycle before the address
  // phase to well after the response.
  task automatic sweep_config_access(input bit write, input bit clk_domain, input int burst);
    realtime drive_time;
    realtime end_time;
    realtime reset_time;
    realtime span;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic resp;
    int steps;
    int errors;
    string what;

    errors = 0;
    what = $sformatf("%s cut by %s", choose(write, "MU write", "MU read"), choose(clk_domain, "rst_n", "hresetn"));

    // nominal length of the handshake
    fork
      ahb_read(ADDR_MU, data, resp);
      begin
        wait (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
        drive_time = $realtime;
      end
    join
    span = $realtime - drive_time;
    steps = int'((2.0 * span + 2.0 * HCLK_NS) / clk_period_ns) + 1;

    for (int step = 0; step <= steps; step++) begin
      old_value = min_config[1];
      new_value = old_value ^ 32'($urandom_range(1, 32'hFFF));
      fork
        begin
          if (write)
            ahb_write(ADDR_MU, new_value, resp);
          else
            ahb_read(ADDR_MU, data, resp);
          end_time = $realtime;
        end
        begin
          wait (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
          drive_time = $realtime;
          #(step * clk_period_ns + $urandom_range(0, 99) * clk_period_ns / 100.0);
          reset_time = $realtime;
          pulse_min_resets(clk_domain, !clk_domain, 1'b0);
        end
      join

      errors += (resp === 1'b1);
      if (clk_domain) begin
        // Before the address phase no acknowledge can exist, so ERROR. Later
        // the access may end with OKAY if its acknowledge had reached the
        // hclk side, and a read then returns the value before the reset.
        if (reset_time <= drive_time + HCLK_NS && resp !== 1'b1)
          bench_fail($sformatf("%s: rst_n fell %0.1f ns before the address phase, response OKAY, expected ERROR",
                               what, drive_time + HCLK_NS - reset_time));
        if (reset_time >= end_time && resp !== 1'b0)
          bench_fail($sformatf("%s: access ended before rst_n fell but with ERROR", what));
        if (!write && resp === 1'b0 && data !== old_value)
          bench_fail($sformatf("%s at %0.1f ns: read ended OKAY with 0x%08h, expected 0x%08h", what,
                               reset_time - drive_time, data, old_value));
        min_config[1] = 32'h040;
        wait_clk_ready();
        expect_config(CONFIG_RESET, what);
        random_config();
        write_config();
      end
      else begin
        wait_hclk(1);
        ahb_read(ADDR_MU, data, resp);
        if (resp !== 1'b0)
          bench_fail($sformatf("%s: MU read after release ended with ERROR", what));
        else if (write && reset_time >= end_time && data !== new_value)
          bench_fail($sformatf("%s: completed write lost: MU 0x%08h, expected 0x%08h", what, data, new_value));
        else if (write && data !== old_value && data !== new_value)
          bench_fail($sformatf("%s at %0.1f ns: MU 0x%08h, expected old 0x%08h or new 0x%08h", what,
                               reset_time - drive_time, data, old_value, new_value));
        else if (!write && data !== old_value)
          bench_fail($sformatf("%s at %0.1f ns: MU 0x%08h, expected 0x%08h", what, reset_time - drive_time, data,
                               old_value));
        if (!write && resp === 1'b0 && reset_time >= end_time && data !== old_value)
          bench_fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, old_value));
        min_config[1] = 32'($urandom_range(32'h020, 32'h3FF));
        min_config[2] = 32'($urandom_range(0, 32'h3FFF));
        config_write(ADDR_MU, min_config[1]);
        config_write(ADDR_DELTA, min_config[2]);
        expect_config(min_config, what);
      end
      if (burst > 0)
        check_block_after(1'b0, burst, what);
    end
    $display("bench: %s swept over %0d points, %0d ended with ERROR", what, steps + 1, errors);
  endtask

  // A reset in each cycle of the BIST start crossing from tck to clk.
  task automatic sweep_bist_start(input bit tap, input int burst);
    logic [63:0] captured;
    bit done;
    bit pass;
    logic [15:0] fail_map;
    int steps;
    int waited;
    string what;

    steps = int'((2.0 * TCK_NS) / clk_period_ns) + 4;
    for (int step = 0; step <= steps; step++) begin
      what = $sformatf("BIST start cut by %s %0d clk after Exit1-DR", choose(tap, "trst_n", "rst_n"), step);
      jtag_load(IR_BIST, what);
      fork
        jtag_dr(18, 64'h1, captured);
        begin
          @(jtag_exit_event);
          #(step * clk_period_ns + $urandom_range(0, 99) * clk_period_ns / 100.0);
          pulse_min_resets(!tap, 1'b0, tap);
        end
      join
      jtag_idle();

      if (!tap) begin
        // The BIST logic is under trst_n only, so the start must survive
        // rst_n. The run is then stopped by trst_n to save time.
        wait_until_cycle(jtag_update_cycle + 400);
        if (err_ready_v !== 4'h0)
          bench_fail($sformatf("%s: no run 400 cycles after the start (err_ready %b)", what, err_ready_v));
        bist_access(1'b0, done, pass, fail_map);
        if (done !== 1'b0)
          bench_fail($sformatf("%s: done %b during the run", what, done));
        jtag_reset_to_idle(2);
      end

      // A run stopped by trst_n, or never started, gives the ports back
      // after the clear and none starts later.
      waited = 0;
      while (err_ready_v !== 4'hF && waited < 256 + 100) begin
        @(posedge clk);
        waited++;
      end
      if (err_ready_v !== 4'hF)
        bench_fail($sformatf("%s: ports still held %0d cycles after trst_n (err_ready %b)", what, waited,
                             err_ready_v));
      wait_clk(150);
      if (err_ready_v !== 4'hF)
        bench_fail($sformatf("%s: ports taken again after they were given back (err_ready %b)", what, err_ready_v));

      // rst_n brings the scoreboard and the engine to a known state
      pulse_min_resets(1'b1, 1'b0, 1'b0);
      check_block_after(1'b1, burst, what);
    end
  endtask

  // A reset in each cycle of the test-mode request crossing from tck to clk.
  task automatic sweep_mode_request(input bit tap, input int burst);
    logic [63:0] captured;
    int steps;
    int unsigned update_cycle;
    string what;

    steps = int'((2.0 * TCK_NS) / clk_period_ns) + 4;
    for (int step = 0; step <= steps; step++) begin
      what = $sformatf("test-mode request cut by %s %0d clk after Exit1-DR", choose(tap, "trst_n", "rst_n"), step);
      scan_zero_check = 1'b0;
      jtag_load(IR_SCAN_CTRL, what);
      fork
        jtag_dr(SCAN_CTRL_LENGTH, scan_ctrl_word(1'b1, 2'b00), captured);
        begin
          @(jtag_exit_event);
          #(step * clk_period_ns + $urandom_range(0, 99) * clk_period_ns / 100.0);
          pulse_min_resets(!tap, 1'b0, tap);
        end
      join
      jtag_idle();
      update_cycle = jtag_update_cycle;

      // trst_n clears the request and ends any entry at once. rst_n leaves
      // the test-mode control alone, so the entry completes and trst_n
      // then ends test mode.
      scan_request = !tap;
      wait_until_cycle(update_cycle + MODE_CYCLES);
      expect_scan_ctrl(!tap, 1'b1, what);
      if (!tap) begin
        jtag_reset_to_idle(2);
        scan_request = 1'b0;
        wait_clk(20);
        expect_scan_ctrl(1'b0, 1'b1, {what, ", ended by trst_n"});
      end
      scan_zero_check = 1'b1;
      pulse_min_resets(1'b1, 1'b0, 1'b0);
      check_block_after(1'b1, burst, what);
    end
  endtask

  task automatic run_reset_min();
    int seed;
    int unsigned words_before;
    string names [4] = '{"rst_n", "hresetn", "trst_n", "all three resets"};

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("reset_min: seed %0d", seed);
    control_monitors();

    // random start state
    random_config();
    start_engine(4'hF, min_config[1][11:0], min_config[2][27:0], min_config[3][3:0]);
    jtag_idle();
    ref_amp = $urandom_range(0, 2);

    // each reset alone at its minimum, then all together, in random traffic
    for (int kind = 0; kind < 4; kind++) begin
      bit clk_domain;
      bit bus;
      bit tap;
      clk_domain = (kind == 0 || kind == 3);
      bus = (kind == 1 || kind == 3);
      tap = (kind == 2 || kind == 3);
      random_traffic();
      wait_clk($urandom_range(200, 1200));
      #($urandom_range(0, 99) * clk_period_ns / 100.0);
      words_before = u_scoreboard.words_checked;
      if (clk_domain) begin
        ref_enable = 1'b0;
        err_enable = '0;
      end
      pulse_min_resets(clk_domain, bus, tap);
      if (clk_domain) begin
        check_block_after(1'b1, 600, {names[kind], " at its minimum"});
      end
      else begin
        fork
          check_block_after(1'b0, 0, {names[kind], " at its minimum"});
          wait_clk(400);
        join
        expect_words_checked(words_before, {names[kind], " at its minimum"});
        stop_traffic();
        drain(400);
      end
    end

    // resets across the transfers between clocks
    scan_zero_check = 1'b1;
    sweep_config_access(1'b1, 1'b1, 0);
    sweep_config_access(1'b0, 1'b1, 0);
    sweep_config_access(1'b1, 1'b0, 0);
    sweep_config_access(1'b0, 1'b0, 0);
    check_block_after(1'b0, 600, "after the configuration sweeps");
    sweep_bist_start(1'b1, 0);
    sweep_bist_start(1'b0, 0);
    sweep_mode_request(1'b1, 0);
    sweep_mode_request(1'b0, 0);
    scan_zero_check = 1'b0;
    check_block_after(1'b0, 800, "after the crossing sweeps");
  endtask
