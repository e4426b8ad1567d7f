// Random traffic at the partition's pins under the pin rules, counting hold-buffer sites and drain waits.
module eca_hold_hunt;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int unsigned seed;
  int          spacing;
  int          exact;
  int          aimed;
  int          toggle;
  int          offered;
  longint      cycles;
  longint      cycle = 0;
  logic        rst_n = 1'b0;
  logic        beat_valid = 1'b0;
  logic [3:0]  pair_count = '0;
  logic [4:0]  slot_count = '0;
  logic [2:0]  recent = '0;
  logic        err_valid = 1'b0;
  logic [4:0]  err_subband = '0;
  logic        err_ready;
  logic        adapt_en = 1'b1;
  int          since_toggle = 0;
  logic        coef_valid;
  logic [63:0] coef_data;
  logic [17:0] coef_addr;
  logic        clear_busy;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  eca_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_rst_n  (rst_n),
    .test_mode   (1'b0),
    .beat_valid  (beat_valid),
    .beat_pair   (pair_count),
    .beat_slot   (slot_count),
    .beat_data   (48'd0),
    .beat_step   (30'd0),
    .err_valid   (err_valid),
    .err_i       (12'd0),
    .err_q       (12'd0),
    .err_subband (err_subband),
    .err_ready   (err_ready),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .coef_addr   (coef_addr),
    .adapt_en    (adapt_en),
    .clear_req   (1'b0),
    .clear_busy  (clear_busy),
    .bist_hold   (1'b0),
    .bist_cmd    (14'd0),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // SITES
  // The same conditions as the formal site checks, per bank.
  localparam int SITES = 6;
  string site_name [SITES] = '{"entry_forward", "stage_forward", "stage_direct", "written_forward", "written_victim", "fifth_entry"};
  longint site_count [2][SITES];
  int     most_held [2];
  int     most_drainable [2];
  int     longest_wait [2];
  int     wait_cycles [2][5];

  `define CHECK_BANK(b) \
    begin \
      logic [SITES-1:0] hit; \
      logic [4:0] drainable; \
      hit[0] = dut.hold[b].u_hold_buffer.lookup_valid && (|dut.hold[b].u_hold_buffer.entry_match); \
      hit[1] = dut.hold[b].u_hold_buffer.lookup_valid && dut.hold[b].u_hold_buffer.stage_match; \
      hit[2] = dut.hold[b].u_hold_buffer.lookup_valid && dut.hold[b].u_hold_buffer.stage_valid && !dut.hold[b].u_hold_buffer.stage_drained \
               && dut.hold[b].u_hold_buffer.stage_subband == dut.hold[b].u_hold_buffer.lookup_subband \
               && dut.hold[b].u_hold_buffer.stage_slot == dut.hold[b].u_hold_buffer.lookup_slot; \
      hit[3] = dut.hold[b].u_hold_buffer.lookup_valid && dut.hold[b].u_hold_buffer.written_match; \
      hit[4] = dut.hold[b].u_hold_buffer.lookup_valid && dut.hold[b].u_hold_buffer.written_valid \
               && dut.hold[b].u_hold_buffer.written_subband == dut.hold[b].u_hold_buffer.lookup_subband \
               && dut.hold[b].u_hold_buffer.written_slot[3:0] == dut.hold[b].u_hold_buffer.lookup_slot[3:0] \
               && dut.hold[b].u_hold_buffer.written_slot[4] != dut.hold[b].u_hold_buffer.lookup_slot[4]; \
      hit[5] = dut.hold[b].u_hold_buffer.entry_valid[4]; \
      for (int site = 0; site < SITES; site++) begin \
        if (hit[site]) begin \
          if (site_count[b][site] == 0) $display("hunt: %s in bank %0d at cycle %0d", site_name[site], b, cycle); \
          site_count[b][site]++; \
        end \
      end \
      drainable = dut.hold[b].u_hold_buffer.entry_valid & ~dut.hold[b].u_hold_buffer.entry_needed; \
      if ($countones(dut.hold[b].u_hold_buffer.entry_valid) > most_held[b]) most_held[b] = $countones(dut.hold[b].u_hold_buffer.entry_valid); \
      if ($countones(drainable) > most_drainable[b]) most_drainable[b] = $countones(drainable); \
      for (int entry = 0; entry < 5; entry++) begin \
        wait_cycles[b][entry] = drainable[entry] ? wait_cycles[b][entry] + 1 : 0; \
        if (wait_cycles[b][entry] > longest_wait[b]) longest_wait[b] = wait_cycles[b][entry]; \
        if (dut.hold[b].u_hold_buffer.drain[entry]) wait_cycles[b][entry] = 0; \
      end \
    end

  always @(posedge clk) begin
    if (rst_n) begin
      `CHECK_BANK(0)
      `CHECK_BANK(1)
    end
  end

  // STIMULUS
  // Beats at a random rate, at most three in four. Errors are offered in most cycles, many of
  // them on the pair of the beat just sent (so that a one-cycle window holds its write) or on a
  // pair about to be written. ADAPT_EN changes at random, at least spacing cycles apart.
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (beat_valid) begin
        pair_count <= pair_count + 4'd1;
        if (pair_count == 4'd15) begin
          slot_count <= slot_count + 5'd1;
        end
      end
      recent <= {recent[1:0], beat_valid};
      beat_valid <= cycle > 8 && $urandom_range(99) < 85 && {recent[1:0], beat_valid} != 3'b111;

      if (!err_valid || err_ready) begin
        err_valid <= $urandom_range(99) < offered;
        if ($urandom_range(99) < exact) begin
          err_subband <= {beat_valid ? pair_count : pair_count - 4'd1, 1'($urandom)};
        end else if ($urandom_range(99) < aimed) begin
          err_subband <= {pair_count - 4'd2 + 4'($urandom_range(4)), 1'($urandom)};
        end else begin
          err_subband <= 5'($urandom);
        end
      end

      since_toggle <= since_toggle + 1;
      if (since_toggle >= spacing && $urandom_range(99) < toggle) begin
        adapt_en <= ~adapt_en;
        since_toggle <= 0;
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 1;
    if (!$value$plusargs("exact=%d", exact)) exact = 50;
    if (!$value$plusargs("aimed=%d", aimed)) aimed = 50;
    if (!$value$plusargs("toggle=%d", toggle)) toggle = 50;
    if (!$value$plusargs("offered=%d", offered)) offered = 80;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000000;
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == cycles);
    for (int bank = 0; bank < 2; bank++) begin
      for (int site = 0; site < SITES; site++) begin
        $display("hunt: bank %0d %s %0d", bank, site_name[site], site_count[bank][site]);
      end
      $display("hunt: bank %0d most entries %0d, most drainable %0d, longest drainable wait %0d cycles",
               bank, most_held[bank], most_drainable[bank], longest_wait[bank]);
    end
    $finish;
  end

endmodule
