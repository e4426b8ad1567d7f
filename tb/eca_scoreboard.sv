`timescale 1ns/1ps

module eca_scoreboard
  import eca_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        ref_valid,
  input logic [47:0] ref_data,
  input logic        err0_valid,
  input logic [11:0] err0_i,
  input logic [11:0] err0_q,
  input logic [4:0]  err0_subband,
  input logic        err0_ready,
  input logic        err1_valid,
  input logic [11:0] err1_i,
  input logic [11:0] err1_q,
  input logic [4:0]  err1_subband,
  input logic        err1_ready,
  input logic        err2_valid,
  input logic [11:0] err2_i,
  input logic [11:0] err2_q,
  input logic [4:0]  err2_subband,
  input logic        err2_ready,
  input logic        err3_valid,
  input logic [11:0] err3_i,
  input logic [11:0] err3_q,
  input logic [4:0]  err3_subband,
  input logic        err3_ready,
  input logic        coef0_valid,
  input logic [63:0] coef0_data,
  input logic [17:0] coef0_addr,
  input logic        coef1_valid,
  input logic [63:0] coef1_data,
  input logic [17:0] coef1_addr,
  input logic        coef2_valid,
  input logic [63:0] coef2_data,
  input logic [17:0] coef2_addr,
  input logic        coef3_valid,
  input logic [63:0] coef3_data,
  input logic [17:0] coef3_addr,
  input logic        hclk,
  input logic        hresetn,
  input logic        ahb_hsel,
  input logic        ahb_hwrite,
  input logic        ahb_hready,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi
);


  // COUNTERS AND FIGURES
  int          fail_count = 0;
  int          words_checked = 0;
  int          words_seen = 0;
  int          update_words_checked [4] = '{0, 0, 0, 0};
  int          unknown_words = 0;
  int          saturated_scaled = 0;
  int          saturated_coef = 0;
  int          waiting_cycles = 0;
  bit          busy = 1'b0;
  bit          measure = 1'b0;
  bit          offline = 1'b0;
  bit [3:0]    clear_pending = '0;
  int unsigned update_first_edge [4][$];
  int unsigned update_last_edge [4][$];
  int unsigned update_latency [4][$];
  int unsigned edge_count = 0;

  bit          stopped = 1'b0;

  function automatic void fail(input string message);
    fail_count++;
    if (stopped)
      return;
    $display("BENCH FAIL %0.1f ns edge %0d: %s", $realtime, edge_count, message);
    if (fail_count >= 40) begin
      $display("BENCH FAIL scoreboard stops after %0d failures", fail_count);
      stopped = 1'b1;
      $finish;
    end
  endfunction

  // PIN VIEWS
  logic [3:0]  err_valid;
  logic [3:0]  err_ready;
  err_item_t   err_item [4];
  logic [3:0]  coef_valid;
  logic [63:0] coef_data [4];
  logic [17:0] coef_addr [4];

  assign err_valid = {err3_valid, err2_valid, err1_valid, err0_valid};
  assign err_ready = {err3_ready, err2_ready, err1_ready, err0_ready};
  assign err_item[0] = {err0_subband, err0_i, err0_q};
  assign err_item[1] = {err1_subband, err1_i, err1_q};
  assign err_item[2] = {err2_subband, err2_i, err2_q};
  assign err_item[3] = {err3_subband, err3_i, err3_q};
  assign coef_valid = {coef3_valid, coef2_valid, coef1_valid, coef0_valid};
  assign coef_data[0] = coef0_data;
  assign coef_data[1] = coef1_data;
  assign coef_data[2] = coef2_data;
  assign coef_data[3] = coef3_data;
  assign coef_addr[0] = coef0_addr;
  assign coef_addr[1] = coef1_addr;
  assign coef_addr[2] = coef2_addr;
  assign coef_addr[3] = coef3_addr;

  // CONFIGURATION
  logic [11:0] mu = MU_RESET;
  logic [27:0] delta = DELTA_RESET;
  logic [3:0]  pavg = PAVG_RESET;
  logic [3:0]  adapt = '0;

  // A configuration write makes the values it may reach unknown from
  // 16 edges before its address phase to its response, because the clk
  // domain applies it at an edge the pins don't show.
  localparam int CONFIG_MARGIN = 16;
  bit          config_window = 1'b0;
  bit          config_pavg = 1'b0;
  int unsigned config_start = 0;
  int unsigned ctrl_settle = 0;

  // A CTRL or CLEAR write takes effect between two acceptances somewhere
  // from the start of its address phase to the end of its last data-phase
  // cycle. Samples accepted in that window are expected under either setting.
  bit          window_open = 1'b0;
  bit          window_ctrl = 1'b0;
  realtime     window_start = 0;
  realtime     previous_hclk_time = 0;
  realtime     reset_time = -1.0;

  // HISTORY
  // Per subband, every sample since the last reset, by sweep number.
  localparam int DEPTH = 128;
  logic [23:0] hist_value [32][DEPTH];
  logic [14:0] hist_step [32][DEPTH];
  bit          hist_step_known [32][DEPTH];
  bit          hist_step_tentative [32][DEPTH];
  int unsigned hist_edge [32][DEPTH];
  int          hist_count [32];
  logic [27:0] power [32];
  bit          power_known [32];
  bit          power_tentative [32];
  int unsigned beats = 0;
  int unsigned released = 0;

  // Per port, samples older than restart_low read as zero, those from
  // restart_low up to restart_high are unknown, newer ones are received.
  // After a BIST run restart_high is the first pair of its clear, and only
  // the last RESTART_MARGIN edges before it are unknown, because the pins
  // don't show the cycle in which the partition takes beats again.
  int unsigned restart_low [4];
  int unsigned restart_high [4];
  int          restart_index [4][32];
  localparam int RESTART_MARGIN = 24;
  localparam int unsigned NEVER = 32'hFFFF_FFFF;

  // EXPECTED STREAM
  // maybe: the sample may have been discarded. base_maybe is the part of
  // maybe that an open write window does not decide. software: a clear
  // written over AHB, which discards samples until it ends.
  typedef struct {
    bit          clear;
    bit          software;
    bit          maybe;
    bit          base_maybe;
    bit          optional;
    bit          in_window;
    bit          old_update;
    err_item_t   item;
    int          stamp;
    int unsigned accept_edge;
    realtime     accept_time;
  } expected_t;

  // Samples of the last few edges, so that a write window opened at the end
  // of an address phase reaches back to its start.
  typedef struct {
    err_item_t   item;
    int          stamp;
    int unsigned accept_edge;
    realtime     accept_time;
    bit          optional;
  } accepted_t;

  accepted_t   recent [4][$];

  // Pin view of the clear's end: samples accepted while the clear still has
  // more than CLEAR_END_MARGIN pairs to stream are discarded, later ones may
  // start a new update. A CLEAR written that close to the end of a clear may
  // or may not be merged with it.
  localparam int CLEAR_END_MARGIN = 8;
  localparam int READY_MARGIN = 2;
  localparam int MAYBE_EXPIRY = 24;
  int unsigned clear_ready_from [4];
  int          clear_ready_low_cycles [4];
  int unsigned clear_ready_low_first [4];
  int unsigned clear_end_edge [4] = '{0, 0, 0, 0};
  int          clear_discarded [4] = '{0, 0, 0, 0};
  int          clear_preceding [4] = '{0, 0, 0, 0};
  int          software_clears [4] = '{0, 0, 0, 0};
  int          window_updates = 0;

  expected_t   expected [4][$];
  int          word_index [4];
  int unsigned last_word_edge [4];
  int unsigned first_word_edge [4];
  logic [17:0] pair_addr [4][8];
  logic [63:0] pair_data [4][8];
  logic [1:0]  pair_known [4][8];
  logic [31:0] coef_model [4][512];
  bit          coef_known [4][512];
  bit [3:0]    bist_pending = '0;
  bit [3:0]    ready_low = '0;
  int unsigned ready_low_from [4];
  int          ready_high_cycles [4];
  int unsigned ready_high_first [4];
  int unsigned ready_settle [4];

  // ERROR PORTS
  logic [3:0]  previous_valid = '0;
  logic [3:0]  previous_accept = '0;
  err_item_t   previous_item [4];
  int          presented_stamp [4];
  int unsigned presented_edge [4];

  // TAP FOLLOWER
  typedef enum int {TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
                    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR} tap_state_t;
  tap_state_t  tap_state = TLR;
  logic [3:0]  tap_ir = 4'b0001;
  logic [3:0]  tap_ir_shift = '0;
  logic [31:0] tap_dr = '0;
  bit          scan_request = 1'b0;
  bit          bist_running = 1'b0;
  bit          bist_start_seen = 1'b0;

  function automatic int dr_length(logic [3:0] ir);
    case (ir)
      4'b0001: return 32;
      4'b1000: return 18;
      4'b1001: return 4;
      default: return 1;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
      tap_ir <= 4'b0001;
      scan_request <= 1'b0;
    end
    else begin
      case (tap_state)
        SH_DR: tap_dr <= (tap_dr >> 1) | (32'(tdi) << (dr_length(tap_ir) - 1));
        SH_IR: tap_ir_shift <= {tdi, tap_ir_shift[3:1]};
        CAP_IR: tap_ir_shift <= 4'b0101;
        default: ;
      endcase
      case (tap_state)
        TLR: tap_state <= tms ? TLR : RTI;
        RTI: tap_state <= tms ? SEL_DR : RTI;
        SEL_DR: tap_state <= tms ? SEL_IR : CAP_DR;
        CAP_DR: tap_state <= tms ? EX1_DR : SH_DR;
        SH_DR: tap_state <= tms ? EX1_DR : SH_DR;
        EX1_DR: tap_state <= tms ? UPD_DR : PAU_DR;
        PAU_DR: tap_state <= tms ? EX2_DR : PAU_DR;
        EX2_DR: tap_state <= tms ? UPD_DR : SH_DR;
        UPD_DR: tap_state <= tms ? SEL_DR : RTI;
        SEL_IR: tap_state <= tms ? TLR : CAP_IR;
        CAP_IR: tap_state <= tms ? EX1_IR : SH_IR;
        SH_IR: tap_state <= tms ? EX1_IR : SH_IR;
        EX1_IR: tap_state <= tms ? UPD_IR : PAU_IR;
        PAU_IR: tap_state <= tms ? EX2_IR : PAU_IR;
        EX2_IR: tap_state <= tms ? UPD_IR : SH_IR;
        default: tap_state <= tms ? SEL_DR : RTI;
      endcase
      if (tap_state == TLR) begin
        tap_ir <= 4'b0001;
        scan_request <= 1'b0;
      end
      if (tap_state == UPD_IR)
        tap_ir <= tap_ir_shift;
      if (tap_state == UPD_DR && tap_ir == 4'b1000 && tap_dr[0] && !bist_running)
        bist_start_seen <= 1'b1;
      if (tap_state == UPD_DR && tap_ir == 4'b1001) begin
        scan_request <= tap_dr[0];
        if (tap_dr[0])
          offline = 1'b1;
      end
    end
  end

  // AHB MONITOR
  logic        data_phase = 1'b0;
  logic        data_write;
  logic [11:0] data_addr;
  int unsigned data_start;
  realtime     data_start_time = 0;

  function automatic bit is_config(logic [11:0] addr);
    return addr == ADDR_MU || addr == ADDR_DELTA || addr == ADDR_PAVG;
  endfunction

  function automatic void open_config_window(logic [11:0] addr);
    config_window = 1'b1;
    config_pavg = (addr == ADDR_PAVG);
    config_start = edge_count;
    for (int s = 0; s < 32; s++)
      for (int n = hist_count[s] - 1; n >= 0 && n >= hist_count[s] - 4; n--)
        if (hist_edge[s][n % DEPTH] + CONFIG_MARGIN >= config_start)
          mark_tentative(s, n);
  endfunction

  function automatic void mark_tentative(int s, int n);
    if (hist_step_known[s][n % DEPTH]) begin
      hist_step_known[s][n % DEPTH] = 1'b0;
      hist_step_tentative[s][n % DEPTH] = 1'b1;
    end
    if (config_pavg && power_known[s]) begin
      power_known[s] = 1'b0;
      power_tentative[s] = 1'b1;
    end
  endfunction

  // An unchanged value or an ERROR response gives the marked values back.
  function automatic void close_config_window(bit changed);
    config_window = 1'b0;
    for (int s = 0; s < 32; s++) begin
      for (int n = 0; n < DEPTH; n++) begin
        if (hist_step_tentative[s][n] && !changed)
          hist_step_known[s][n] = 1'b1;
        hist_step_tentative[s][n] = 1'b0;
      end
      if (power_tentative[s] && !changed)
        power_known[s] = 1'b1;
      power_tentative[s] = 1'b0;
    end
  endfunction

  // WRITE WINDOW
  function automatic bit software_clear_queued(int p);
    foreach (expected[p][i])
      if (expected[p][i].clear && expected[p][i].software && !expected[p][i].optional)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit optional_clear_queued(int p);
    foreach (expected[p][i])
      if (expected[p][i].clear && expected[p][i].software && expected[p][i].optional)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit restart_clear_queued(int p);
    foreach (expected[p][i])
      if (expected[p][i].clear && !expected[p][i].software && !expected[p][i].optional)
        return 1'b1;
    return 1'b0;
  endfunction

  // pairs of the software clear at the head still to stream, 256 if it has not started
  function automatic int clear_left(int p);
    if (expected[p].size() > 0 && expected[p][0].clear && expected[p][0].software && !expected[p][0].optional)
      return 256 - word_index[p];
    return 256;
  endfunction

  // Handling of a sample under the current setting: 0 discarded, 1 update,
  // 2 either (the end of a clear, or a clear that may have been merged).
  function automatic int accept_state(int p);
    bit discarding;
    bit near_end;
    discarding = software_clear_queued(p);
    near_end = discarding && clear_left(p) <= CLEAR_END_MARGIN;
    if (!adapt[p] || (discarding && !near_end))
      return 0;
    if (near_end || optional_clear_queued(p))
      return 2;
    return 1;
  endfunction

  function automatic void take_accept(int p, accepted_t sample);
    int state;
    bit in_window;
    bit could_new;
    expected_t entry;
    state = accept_state(p);
    in_window = window_open && sample.accept_time >= window_start;
    could_new = (state != 0);
    if (in_window && window_ctrl)
      could_new = !software_clear_queued(p) || clear_left(p) <= CLEAR_END_MARGIN;
    entry.clear = 1'b0;
    entry.software = 1'b0;
    entry.optional = sample.optional;
    entry.item = sample.item;
    entry.stamp = sample.stamp;
    entry.accept_edge = sample.accept_edge;
    entry.accept_time = sample.accept_time;
    entry.old_update = (state == 1);
    entry.base_maybe = (state == 2);
    entry.in_window = in_window;
    entry.maybe = in_window || state == 2;
    if (in_window)
      window_updates++;
    if (state != 0 || (in_window && could_new))
      expected[p].push_back(entry);
    else if (software_clear_queued(p))
      clear_discarded[p]++;
  endfunction

  // The window reaches back to the start of the address phase, so samples
  // accepted since then are taken again.
  function automatic void open_write_window(bit ctrl);
    window_open = 1'b1;
    window_ctrl = ctrl;
    window_start = previous_hclk_time;
    for (int p = 0; p < 4; p++) begin
      for (int i = expected[p].size() - 1; i >= 0; i--)
        if (!expected[p][i].clear && expected[p][i].accept_time >= window_start
            && !(i == 0 && word_index[p] > 0))
          expected[p].delete(i);
      foreach (recent[p][i])
        if (recent[p][i].accept_time >= window_start)
          take_accept(p, recent[p][i]);
    end
  endfunction

  // changed[p]: the write may have changed how port p handles a sample.
  function automatic void close_write_window(logic [3:0] changed);
    window_open = 1'b0;
    for (int p = 0; p < 4; p++)
      for (int i = expected[p].size() - 1; i >= 0; i--)
        if (expected[p][i].in_window) begin
          expected[p][i].in_window = 1'b0;
          if (changed[p])
            continue;
          if (!expected[p][i].old_update && !expected[p][i].base_maybe)
            expected[p].delete(i);
          else
            expected[p][i].maybe = expected[p][i].base_maybe;
        end
  endfunction

  // A CLEAR bit for a port that already restarts is merged with the restart,
  // and one written at the very end of a software clear may be either.
  function automatic bit start_software_clear(int p);
    expected_t entry;
    int window_edges;
    window_edges = int'(($realtime - window_start) / 7.0) + 2;
    entry.clear = 1'b1;
    entry.software = 1'b1;
    entry.maybe = 1'b0;
    entry.base_maybe = 1'b0;
    entry.in_window = 1'b0;
    entry.old_update = 1'b0;
    entry.optional = 1'b0;
    entry.accept_edge = edge_count;
    entry.accept_time = $realtime;
    if (bist_pending[p] || restart_clear_queued(p))
      return 1'b0;
    if (software_clear_queued(p) && clear_left(p) > CLEAR_END_MARGIN + window_edges)
      return 1'b0;
    if (software_clear_queued(p) || edge_count <= clear_end_edge[p] + CLEAR_END_MARGIN + window_edges) begin
      entry.optional = 1'b1;
      expected[p].push_back(entry);
      $display("bench: port %0d CLEAR written at the end of a clear, a second clear is optional", p);
      return 1'b1;
    end
    clear_preceding[p] = 0;
    foreach (expected[p][i])
      if (!expected[p][i].clear && !expected[p][i].maybe)
        clear_preceding[p]++;
    expected[p].push_back(entry);
    clear_pending[p] = 1'b1;
    software_clears[p]++;
    clear_ready_from[p] = edge_count + READY_MARGIN;
    clear_ready_low_cycles[p] = 0;
    return 1'b1;
  endfunction

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      if (data_phase && data_write && is_config(data_addr))
        close_config_window(1'b0);
      if (window_open)
        close_write_window('0);
      data_phase = 1'b0;
    end
    else begin
      if (data_phase && ahb_hreadyout) begin
        if (data_write) begin
          bit okay;
          // a clk-domain reset during the transfer returns the registers to reset values
          okay = !ahb_hresp && rst_n && reset_time < data_start_time;
          case (data_addr)
            ADDR_MU: begin
              close_config_window(okay && ahb_hwdata[11:0] != mu);
              if (okay)
                mu = ahb_hwdata[11:0];
            end
            ADDR_DELTA: begin
              close_config_window(okay && ahb_hwdata[27:0] != delta);
              if (okay)
                delta = ahb_hwdata[27:0];
            end
            ADDR_PAVG: begin
              close_config_window(okay && ahb_hwdata[3:0] != pavg);
              if (okay)
                pavg = ahb_hwdata[3:0];
            end
            ADDR_CTRL: begin
              ctrl_settle = edge_count;
              if (okay) begin
                close_write_window(adapt ^ ahb_hwdata[3:0]);
                adapt = ahb_hwdata[3:0];
              end
              else begin
                close_write_window('0);
              end
            end
            ADDR_CLEAR: begin
              logic [3:0] started;
              started = '0;
              if (okay && !offline)
                for (int p = 0; p < 4; p++)
                  if (ahb_hwdata[p])
                    started[p] = start_software_clear(p);
              close_write_window(started);
            end
            default: ;
          endcase
        end
        data_phase = 1'b0;
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        data_phase = 1'b1;
        data_write = ahb_hwrite;
        data_addr = ahb_haddr;
        data_start = edge_count;
        data_start_time = previous_hclk_time;
        if (ahb_hwrite && is_config(ahb_haddr))
          open_config_window(ahb_haddr);
        if (ahb_hwrite && (ahb_haddr == ADDR_CTRL || ahb_haddr == ADDR_CLEAR))
          open_write_window(ahb_haddr == ADDR_CTRL);
      end
    end
    previous_hclk_time = $realtime;
  end

  // UPDATE OF ONE SUBBAND
  // Words of the update, pair 7 first, from the coefficients as the stream
  // has left them; the new coefficients go to the model when the update's
  // first word is taken.
  logic [31:0] next_coef [4][16];
  bit          next_known [4][16];

  function automatic void compute_update(int p, expected_t entry);
    int s;
    logic [14:0] step;
    bit step_known;
    logic [31:0] scaled;
    s = int'(entry.item.subband);
    step = '0;
    step_known = 1'b1;
    if (entry.stamp >= 0) begin
      step = hist_step[s][entry.stamp % DEPTH];
      step_known = hist_step_known[s][entry.stamp % DEPTH];
    end
    scaled = {scale_error(entry.item.i, step), scale_error(entry.item.q, step)};
    for (int half = 0; half < 2; half++)
      if (scaled[16 * half +: 16] == 16'h7FFF || scaled[16 * half +: 16] == 16'h8000)
        saturated_scaled++;
    for (int k = 0; k < 16; k++) begin
      int n;
      int address;
      logic [23:0] x;
      bit x_known;
      n = entry.stamp - k;
      address = s * 16 + k;
      x = '0;
      x_known = 1'b1;
      if (n >= 0 && (entry.optional || n >= restart_index[p][s])) begin
        if (n < hist_count[s] - DEPTH)
          fail($sformatf("bench history too short for port %0d subband %0d", p, s));
        if (entry.optional || hist_edge[s][n % DEPTH] >= restart_high[p]) begin
          x = hist_value[s][n % DEPTH];
        end
        else if (hist_edge[s][n % DEPTH] >= restart_low[p]) begin
          x_known = 1'b0;
        end
      end
      next_coef[p][k] = tap_update(coef_model[p][address], scaled, x);
      next_known[p][k] = coef_known[p][address] && x_known && (step_known || x == 0);
    end
    for (int j = 0; j < 8; j++) begin
      int pair;
      pair = 7 - j;
      pair_addr[p][j] = {entry.item.subband, 4'(2 * pair + 1), entry.item.subband, 4'(2 * pair)};
      pair_data[p][j] = {next_coef[p][2 * pair + 1], next_coef[p][2 * pair]};
      pair_known[p][j] = {next_known[p][2 * pair + 1], next_known[p][2 * pair]};
    end
  endfunction

  function automatic void commit_update(int p, expected_t entry);
    for (int k = 0; k < 16; k++) begin
      coef_model[p][entry.item.subband * 16 + k] = next_coef[p][k];
      coef_known[p][entry.item.subband * 16 + k] = next_known[p][k];
    end
  endfunction

  function automatic bit word_matches(int p, int j, logic [17:0] addr, logic [63:0] data);
    if (addr != pair_addr[p][j])
      return 1'b0;
    if (pair_known[p][j][0] && data[31:0] != pair_data[p][j][31:0])
      return 1'b0;
    if (pair_known[p][j][1] && data[63:32] != pair_data[p][j][63:32])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_clear_start(logic [17:0] addr, logic [63:0] data);
    return addr == {9'd1, 9'd0} && data == '0;
  endfunction

  function automatic void start_clear(int p);
    for (int a = 0; a < 512; a++) begin
      coef_model[p][a] = '0;
      coef_known[p][a] = 1'b1;
    end
  endfunction

  function automatic logic [17:0] clear_addr(int index);
    logic [7:0] a;
    a = 8'(index);
    return {a[7:3], a[2:0], 1'b1, a[7:3], a[2:0], 1'b0};
  endfunction

  // The clear after a BIST run comes at least this many edges after the
  // start, so a clear that begins earlier is one from before the run.
  localparam int BIST_TAKE = 20;
  int unsigned bist_start_edge = 0;

  // One word on coef<p>: find the entry it belongs to, then compare.
  function automatic void take_word(int p, logic [17:0] addr, logic [63:0] data);
    expected_t entry;
    forever begin
      if (bist_pending[p] && is_clear_start(addr, data) && edge_count > bist_start_edge + BIST_TAKE) begin
        $display("bench: port %0d clear after BIST starts at edge %0d, %0d entries in flight dropped", p,
                 edge_count, expected[p].size());
        while (expected[p].size() > 0 && expected[p][0].optional)
          void'(expected[p].pop_front());
        bist_pending[p] = 1'b0;
        restart_high[p] = edge_count;
        if (edge_count > restart_low[p] + RESTART_MARGIN)
          restart_low[p] = edge_count - RESTART_MARGIN;
        word_index[p] = 0;
        entry.clear = 1'b1;
        entry.software = 1'b0;
        entry.maybe = 1'b0;
        entry.optional = 1'b0;
        entry.in_window = 1'b0;
        expected[p].push_front(entry);
      end
      if (expected[p].size() == 0) begin
        fail($sformatf("port %0d: word addr %05h data %016h with none expected", p, addr, data));
        return;
      end
      entry = expected[p][0];
      if (entry.clear && entry.optional && (addr != clear_addr(word_index[p]) || data != '0)) begin
        void'(expected[p].pop_front());
        word_index[p] = 0;
        continue;
      end
      if (entry.clear)
        break;
      if (word_index[p] == 0)
        compute_update(p, entry);
      if (entry.optional && !word_matches(p, word_index[p], addr, data))
        $display("bench: port %0d drops update of subband %0d at pair %0d (BIST): got %05h %016h, model %05h %016h",
                 p, entry.item.subband, 7 - word_index[p], addr, data, pair_addr[p][word_index[p]],
                 pair_data[p][word_index[p]]);
      if ((entry.maybe || entry.optional) && !word_matches(p, word_index[p], addr, data)) begin
        if (entry.base_maybe && !entry.optional)
          $display("bench: port %0d sample accepted at edge %0d, %0d pairs before the end of its clear, discarded", p,
                   entry.accept_edge, clear_end_edge[p] - entry.accept_edge);
        void'(expected[p].pop_front());
        word_index[p] = 0;
        continue;
      end
      break;
    end

    if (word_index[p] > 0 && last_word_edge[p] + 1 != edge_count)
      fail($sformatf("port %0d: gap of %0d cycles inside %s", p, edge_count - last_word_edge[p] - 1,
                     entry.clear ? "the clear stream" : "an update"));
    if (word_index[p] == 0)
      first_word_edge[p] = edge_count;
    last_word_edge[p] = edge_count;

    words_seen++;
    if (entry.clear) begin
      logic [17:0] want;
      want = clear_addr(word_index[p]);
      if (word_index[p] == 0)
        start_clear(p);
      if (addr != want || data != '0)
        fail($sformatf("port %0d: clear word %0d addr %05h data %016h, expected addr %05h data 0", p,
                       word_index[p], addr, data, want));
      words_checked++;
      if (word_index[p] == 250 && !entry.software && !bist_pending[p]) begin
        ready_low[p] = 1'b0;
        if (ready_high_cycles[p] > 0)
          fail($sformatf("port %0d: err_ready high in %0d cycles while the port restarted, first at edge %0d", p,
                         ready_high_cycles[p], ready_high_first[p]));
        ready_high_cycles[p] = 0;
      end
      if (word_index[p] == 255)
        ready_settle[p] = edge_count + 4;
      word_index[p]++;
      if (word_index[p] == 256) begin
        word_index[p] = 0;
        void'(expected[p].pop_front());
        if (entry.software && !entry.optional) begin
          clear_end_edge[p] = edge_count;
          clear_pending[p] = software_clear_queued(p);
          if (clear_ready_low_cycles[p] > 0)
            fail($sformatf("port %0d: err_ready low in %0d cycles during the software clear, first at edge %0d", p,
                           clear_ready_low_cycles[p], clear_ready_low_first[p]));
          clear_ready_low_cycles[p] = 0;
        end
      end
      return;
    end

    if (word_index[p] == 0) begin
      commit_update(p, entry);
      if (entry.base_maybe)
        $display("bench: port %0d sample accepted at edge %0d, %0d pairs before the end of its clear, updated", p,
                 entry.accept_edge, clear_end_edge[p] - entry.accept_edge);
    end
    if (addr != pair_addr[p][word_index[p]])
      fail($sformatf("port %0d: subband %0d pair %0d addr %05h, expected %05h", p, entry.item.subband,
                     7 - word_index[p], addr, pair_addr[p][word_index[p]]));
    for (int half = 0; half < 2; half++) begin
      logic [31:0] got;
      logic [31:0] want;
      got = data[32 * half +: 32];
      want = pair_data[p][word_index[p]][32 * half +: 32];
      if (!pair_known[p][word_index[p]][half])
        unknown_words++;
      else if (got != want)
        fail($sformatf("port %0d: subband %0d tap %0d (accepted at edge %0d, stamp %0d) got %08h expected %08h",
                       p, entry.item.subband, 2 * (7 - word_index[p]) + half, entry.accept_edge, entry.stamp,
                       got, want));
      else begin
        words_checked++;
        update_words_checked[p]++;
      end
      if (got[31:16] == 16'h7FFF || got[31:16] == 16'h8000 || got[15:0] == 16'h7FFF || got[15:0] == 16'h8000)
        saturated_coef++;
    end
    word_index[p]++;
    if (word_index[p] == 8) begin
      word_index[p] = 0;
      void'(expected[p].pop_front());
      if (measure && !entry.maybe && !entry.optional) begin
        update_first_edge[p].push_back(first_word_edge[p]);
        update_last_edge[p].push_back(edge_count);
        update_latency[p].push_back(edge_count - entry.accept_edge);
      end
    end
  endfunction

  // RESET
  function automatic void reset_state();
    mu = MU_RESET;
    delta = DELTA_RESET;
    pavg = PAVG_RESET;
    adapt = '0;
    config_window = 1'b0;
    reset_time = $realtime;
    beats = 0;
    released = 0;
    for (int s = 0; s < 32; s++) begin
      hist_count[s] = 0;
      power[s] = '0;
      power_known[s] = 1'b1;
      power_tentative[s] = 1'b0;
      for (int n = 0; n < DEPTH; n++) begin
        hist_step_known[s][n] = 1'b1;
        hist_step_tentative[s][n] = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      expected_t entry;
      expected[p].delete();
      recent[p].delete();
      entry.clear = 1'b1;
      entry.software = 1'b0;
      entry.maybe = 1'b0;
      entry.optional = 1'b0;
      entry.in_window = 1'b0;
      expected[p].push_back(entry);
      clear_ready_low_cycles[p] = 0;
      word_index[p] = 0;
      restart_low[p] = 0;
      restart_high[p] = 0;
      ready_low[p] = 1'b1;
      ready_low_from[p] = 0;
      ready_settle[p] = 0;
      ready_high_cycles[p] = 0;
      for (int s = 0; s < 32; s++)
        restart_index[p][s] = 0;
    end
    clear_pending = '0;
    bist_pending = '0;
    bist_running = 1'b0;
    previous_valid = '0;
    previous_accept = '0;
    if (!scan_request)
      offline = 1'b0;
  endfunction

  // BEATS
  function automatic void take_beat(logic [47:0] data);
    int pair;
    int sweep;
    pair = beats % 16;
    sweep = beats / 16;
    for (int half = 0; half < 2; half++) begin
      int s;
      int slot;
      logic [23:0] x;
      s = 2 * pair + half;
      slot = sweep % DEPTH;
      x = data[24 * half +: 24];
      if (config_window && config_pavg && power_known[s]) begin
        power_known[s] = 1'b0;
        power_tentative[s] = 1'b1;
      end
      power[s] = power_next(power[s], x[23:12], x[11:0], pavg);
      hist_value[s][slot] = x;
      hist_step[s][slot] = step_of(power[s], delta, mu);
      hist_step_known[s][slot] = power_known[s] && !power_tentative[s];
      hist_step_tentative[s][slot] = 1'b0;
      if (config_window) begin
        hist_step_known[s][slot] = 1'b0;
        hist_step_tentative[s][slot] = !config_pavg;
      end
      if (power_tentative[s])
        hist_step_tentative[s][slot] = 1'b1;
      hist_edge[s][slot] = edge_count;
      hist_count[s] = sweep + 1;
    end
    beats++;
  endfunction

  function automatic int stamp_of(int s, int unsigned first_valid);
    for (int n = hist_count[s] - 1; n >= 0 && n >= hist_count[s] - 4; n--)
      if (hist_edge[s][n % DEPTH] + 12 <= first_valid)
        return n;
    return -1;
  endfunction

  // MAIN
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
    end
    else begin
      edge_count++;
      released++;

      // BIST start: words in flight may be lost, then each port streams a clear
      if (bist_start_seen && !offline) begin
        bist_start_seen = 1'b0;
        bist_running = 1'b1;
        $display("bench: scoreboard takes a BIST start at edge %0d", edge_count);
        bist_start_edge = edge_count;
        for (int p = 0; p < 4; p++) begin
          bist_pending[p] = 1'b1;
          clear_pending[p] = 1'b0;
          restart_low[p] = edge_count;
          restart_high[p] = NEVER;
          for (int s = 0; s < 32; s++)
            restart_index[p][s] = hist_count[s];
          foreach (expected[p][i])
            expected[p][i].optional = 1'b1;
          ready_low[p] = 1'b1;
          ready_low_from[p] = edge_count + 20;
        end
      end
      if (bist_running && bist_pending == 0)
        bist_running = 1'b0;

      if (!offline) begin
        if (ref_valid) begin
          if (released < 6) begin
            $display("bench: beat in the first cycles after rst_n rose; checks off until the next reset");
            offline = 1'b1;
          end
          else begin
            take_beat(ref_data);
          end
        end

        for (int p = 0; p < 4; p++) begin
          logic accept;
          accept = err_valid[p] && err_ready[p];

          // source rules
          if (previous_valid[p] && !previous_accept[p] && !err_valid[p])
            fail($sformatf("port %0d: error source withdrew a sample before acceptance", p));
          if (previous_valid[p] && !previous_accept[p] && err_valid[p] && err_item[p] != previous_item[p])
            fail($sformatf("port %0d: error source changed a sample before acceptance", p));

          if (err_valid[p] && !err_ready[p] && !ready_low[p])
            waiting_cycles++;

          // first valid cycle
          if (err_valid[p] && (!previous_valid[p] || previous_accept[p])) begin
            presented_stamp[p] = stamp_of(int'(err_item[p].subband), edge_count);
            presented_edge[p] = edge_count;
          end

          if (ready_low[p] && edge_count >= ready_low_from[p] && err_ready[p]) begin
            if (ready_high_cycles[p] == 0)
              ready_high_first[p] = edge_count;
            ready_high_cycles[p]++;
          end
          if (!ready_low[p] && !adapt[p] && !window_open && edge_count > ctrl_settle + 24
              && edge_count > ready_settle[p] && expected[p].size() == 0 && !err_ready[p])
            fail($sformatf("port %0d: err_ready low with adaptation off", p));

          // err_ready high while a software clear is pending or running
          if (software_clear_queued(p) && !ready_low[p] && edge_count >= clear_ready_from[p]
              && clear_left(p) > CLEAR_END_MARGIN && !err_ready[p]) begin
            if (clear_ready_low_cycles[p] == 0)
              clear_ready_low_first[p] = edge_count;
            clear_ready_low_cycles[p]++;
          end

          if (accept) begin
            accepted_t sample;
            sample.item = err_item[p];
            sample.stamp = presented_stamp[p];
            sample.accept_edge = edge_count;
            sample.accept_time = $realtime;
            sample.optional = bist_pending[p];
            take_accept(p, sample);
            recent[p].push_back(sample);
          end
          while (recent[p].size() > 0 && recent[p][0].accept_time + 40.0 < $realtime)
            void'(recent[p].pop_front());

          // a sample that may have been discarded and has not started in time was
          if (expected[p].size() > 0 && expected[p][0].maybe && !expected[p][0].optional
              && !expected[p][0].clear && word_index[p] == 0 && !coef_valid[p]
              && edge_count > expected[p][0].accept_edge + MAYBE_EXPIRY
              && edge_count > last_word_edge[p] + MAYBE_EXPIRY) begin
            if (expected[p][0].base_maybe)
              $display("bench: port %0d sample accepted at edge %0d, %0d pairs before the end of its clear, discarded", p,
                       expected[p][0].accept_edge, clear_end_edge[p] - expected[p][0].accept_edge);
            void'(expected[p].pop_front());
          end

          if (coef_valid[p])
            take_word(p, coef_addr[p], coef_data[p]);

          previous_valid[p] = err_valid[p];
          previous_accept[p] = accept;
          previous_item[p] = err_item[p];
        end
      end
      else begin
        previous_valid = '0;
        previous_accept = '0;
      end

      busy = 1'b0;
      if (!offline)
        for (int p = 0; p < 4; p++)
          if (expected[p].size() > 0 || clear_pending[p] || bist_pending[p])
            busy = 1'b1;
    end
  end

  logic reset_settled = 1'b0;

  always @(negedge clk)
    reset_settled <= !rst_n;

  always @(posedge clk) begin
    if (!rst_n && reset_settled && !offline) begin
      if (coef_valid != 0)
        fail($sformatf("coef_valid %b while rst_n is low", coef_valid));
      if (err_ready != 0)
        fail($sformatf("err_ready %b while rst_n is low", err_ready));
    end
  end

  // IDLE STREAM
  // While coef_valid is low, data and address hold the last pair. A reset clears the partition's
  // stream register at once and the two top stages at the next two edges, so the pins read zero
  // from the third edge of a reset until the first pair.
  logic [63:0] idle_data [4];
  logic [17:0] idle_addr [4];
  bit [3:0]    idle_known = '0;
  int          reset_edges = 0;
  int          idle_faults = 0;
  int unsigned idle_cycles_checked = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      idle_known = '0;
      for (int p = 0; p < 4; p++) begin
        idle_data[p] = '0;
        idle_addr[p] = '0;
      end
    end
    else if (offline) begin
      reset_edges = 0;
      idle_known = '0;
    end
    else begin
      if (reset_edges >= 3)
        idle_known = '1;
      reset_edges = 0;
      for (int p = 0; p < 4; p++) begin
        if (coef_valid[p] === 1'b1) begin
          idle_data[p] = coef_data[p];
          idle_addr[p] = coef_addr[p];
          idle_known[p] = 1'b1;
        end
        else if (idle_known[p]) begin
          idle_cycles_checked++;
          if ((coef_data[p] !== idle_data[p] || coef_addr[p] !== idle_addr[p]) && idle_faults < 4) begin
            idle_faults++;
            fail($sformatf("port %0d: coef_data %016h coef_addr %05h while coef_valid is low, expected the last pair %016h %05h",
                           p, coef_data[p], coef_addr[p], idle_data[p], idle_addr[p]));
          end
        end
      end
    end
  end

  function automatic void describe();
    for (int p = 0; p < 4; p++) begin
      string state;
      state = $sformatf("bench: port %0d at edge %0d: %0d entries, word %0d, last word at edge %0d, valid %b ready %b",
                        p, edge_count, expected[p].size(), word_index[p], last_word_edge[p], err_valid[p],
                        err_ready[p]);
      if (expected[p].size() > 0)
        state = {state, $sformatf(", head %s%s at edge %0d", expected[p][0].software ? "software " : "",
                                  expected[p][0].clear ? "clear" : "update", expected[p][0].accept_edge)};
      if (clear_pending[p])
        state = {state, ", clear pending"};
      if (bist_pending[p])
        state = {state, ", BIST pending"};
      if (offline)
        state = {state, ", offline"};
      $display("%s", state);
    end
  endfunction

  // END OF RUN
  function automatic void final_check();
    if (offline)
      return;
    for (int p = 0; p < 4; p++) begin
      int pending;
      pending = 0;
      foreach (expected[p][i])
        if (!expected[p][i].maybe && !expected[p][i].optional)
          pending++;
      if (pending > 0 || clear_pending[p] || bist_pending[p])
        fail($sformatf("port %0d: %0d expected entries never streamed%s", p, pending,
                       clear_pending[p] || bist_pending[p] ? ", clear still pending" : ""));
    end
  endfunction

endmodule
