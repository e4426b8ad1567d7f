// Update scheduler: tap issue, step scaling, bank addressing and the coefficient clear.
module eca_sched #(
  parameter int LANES = 2,
  localparam int GROUPS = 16 / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int ADDR_WIDTH = 5 + GROUP_BITS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic                          clear_req,
  output logic                          clear_busy,
  output logic                          block,
  output logic                          discard,
  input  logic                          head_valid,
  input  logic [11:0]                   head_error_i,
  input  logic [11:0]                   head_error_q,
  input  logic [4:0]                    head_subband,
  input  logic [4:0]                    head_slot,
  input  logic [4:0]                    head_depth,
  input  logic [14:0]                   head_step,
  output logic                          head_take,
  input  logic                          queue_empty,
  output logic                          window_valid,
  output logic [4:0]                    window_subband,
  output logic [4:0]                    window_slot,
  output logic [4:0]                    window_depth,
  output logic [4:0]                    window_limit,
  output logic [LANES-1:0]              ref_read_enable,
  output logic [LANES-1:0]              ref_read_needed,
  output logic [LANES-1:0][ADDR_WIDTH-1:0] ref_read_address,
  output logic [LANES-1:0][4:0]         ref_read_subband,
  output logic [LANES-1:0][4:0]         ref_read_slot,
  input  logic [LANES-1:0]              forward_hit,
  input  logic [LANES-1:0][23:0]        forward_data,
  input  logic [LANES-1:0][31:0]        ref_read_data,
  output logic                          scaled_load,
  output logic [15:0]                   scaled_next_i,
  output logic [15:0]                   scaled_next_q,
  output logic [LANES-1:0][11:0]        sample_i,
  output logic [LANES-1:0][11:0]        sample_q,
  output logic                          coef_read_enable,
  output logic [ADDR_WIDTH-1:0]         coef_read_address,
  output logic                          coef_write_enable,
  output logic [ADDR_WIDTH-1:0]         coef_write_address,
  output logic                          clear_zero
);

  logic                  start;
  logic                  current_valid;
  logic [GROUP_BITS-1:0] current_group;
  logic [4:0]            current_subband;
  logic [4:0]            current_slot;
  logic [4:0]            current_depth;
  logic [11:0]           current_error_i;
  logic [11:0]           current_error_q;
  logic [14:0]           current_step;
  logic                  issue_valid;
  logic [4:0]            issue_subband;
  logic [4:0]            issue_slot;
  logic [4:0]            issue_depth;
  logic [GROUP_BITS-1:0] issue_group;
  logic                  issue_swap;
  logic [LANES-1:0][4:0] lane_slot;
  logic [LANES-1:0]      lane_zero;
  logic                  read_valid;
  logic [4:0]            read_subband;
  logic [GROUP_BITS-1:0] read_group;
  logic                  read_swap;
  logic [LANES-1:0]      read_zero;
  logic                  fetch_valid;
  logic [4:0]            fetch_subband;
  logic [GROUP_BITS-1:0] fetch_group;
  logic                  fetch_swap;
  logic [LANES-1:0]      fetch_zero;
  logic [LANES-1:0]      fetch_hit;
  logic [LANES-1:0][23:0] fetch_forward;
  logic [LANES-1:0][23:0] bank_sample;
  logic                  sample_valid;
  logic [4:0]            sample_subband;
  logic [GROUP_BITS-1:0] sample_group;
  logic                  product_valid;
  logic [4:0]            product_subband;
  logic [GROUP_BITS-1:0] product_group;
  logic                  sum_valid;
  logic [4:0]            sum_subband;
  logic [GROUP_BITS-1:0] sum_group;
  logic                  result_valid;
  logic [ADDR_WIDTH-1:0] result_address;
  logic [1:0]            scale_phase;
  logic signed [21:0]    scale_product_i;
  logic signed [21:0]    scale_product_q;
  logic                  scale_left;
  logic [4:0]            scale_shift;
  logic                  clear_pending;
  logic                  clear_running;
  logic                  clear_software;
  logic [ADDR_WIDTH-1:0] clear_address;
  logic                  idle;

  // ISSUE
  // The head issues the first tap group itself, so an idle engine reads one cycle after accepting.
  // The issue fields follow the head whenever no update is in progress, so that start only gates
  // the enables and not the address path.
  assign start = head_valid & ~current_valid & ~clear_running & ~flush;
  assign head_take = start;
  assign issue_valid = start | current_valid;
  assign issue_subband = current_valid ? current_subband : head_subband;
  assign issue_slot = current_valid ? current_slot : head_slot;
  assign issue_depth = current_valid ? current_depth : head_depth;
  assign issue_group = current_valid ? current_group : GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_group <= '0;
    end else if (flush) begin
      current_valid <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b1;
      current_group <= GROUP_BITS'(GROUPS - 2);
    end else if (current_valid) begin
      current_valid <= current_group != '0;
      current_group <= current_group - 1'b1;
    end
  end

  // Loaded in every idle cycle, so the fields hold the started sample from the cycle after start.
  always_ff @(posedge clk) begin
    if (!current_valid) begin
      current_subband <= head_subband;
      current_slot <= head_slot;
      current_depth <= head_depth;
      current_error_i <= head_error_i;
      current_error_q <= head_error_q;
      current_step <= head_step;
    end
  end

  assign window_valid = current_valid;
  assign window_subband = current_subband;
  assign window_slot = current_slot;
  assign window_depth = current_depth;
  assign window_limit = 5'(current_group);

  // REFERENCE ADDRESSING
  // Lane l takes tap LANES * group + l, the sample of slot n - tap. Taps at or beyond the stamped
  // depth read as zero: they are read anyway and zeroed at the swap, so that the macro enable does
  // not wait for the depth compare. Only the needed reads look for a held sample. With two lanes, sample (s, n) lives in bank s[0] ^ n[0] at {s, n[3:1]},
  // so the two taps of a group always use different banks.
  for (genvar lane = 0; lane < LANES; lane++) begin : tap_select
    logic [4:0] tap;
    if (LANES == 2) begin : pair
      assign tap = {1'b0, issue_group, lane[0]};
    end else begin : single
      assign tap = {1'b0, issue_group};
    end
    assign lane_slot[lane] = issue_slot - tap;
    assign lane_zero[lane] = tap >= issue_depth;
  end

  assign issue_swap = (LANES == 2) ? issue_subband[0] ^ issue_slot[0] : 1'b0;

  for (genvar bank = 0; bank < LANES; bank++) begin : ref_read
    logic lane;
    assign lane = bank[0] ^ issue_swap;
    assign ref_read_enable[bank] = issue_valid;
    assign ref_read_needed[bank] = issue_valid & ~lane_zero[lane];
    assign ref_read_subband[bank] = issue_subband;
    assign ref_read_slot[bank] = lane_slot[lane];
    assign ref_read_address[bank] = {issue_subband, ref_read_slot[bank][3:LANES-1]};
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      sample_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid & ~flush;
      fetch_valid <= read_valid & ~flush;
      sample_valid <= fetch_valid & ~flush;
      product_valid <= sample_valid & ~flush;
      sum_valid <= product_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    read_subband <= issue_subband;
    read_group <= issue_group;
    read_swap <= issue_swap;
    read_zero <= lane_zero;
    fetch_subband <= read_subband;
    fetch_group <= read_group;
    fetch_swap <= read_swap;
    fetch_zero <= read_zero;
    fetch_hit <= forward_hit;
    fetch_forward <= forward_data;
    sample_subband <= fetch_subband;
    sample_group <= fetch_group;
    product_subband <= sample_subband;
    product_group <= sample_group;
    sum_subband <= product_subband;
    sum_group <= product_group;
  end

  // REFERENCE TRANSPORT AND SWAP
  for (genvar bank = 0; bank < LANES; bank++) begin : bank_select
    assign bank_sample[bank] = fetch_hit[bank] ? fetch_forward[bank] : ref_read_data[bank][23:0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_sample
    logic [23:0] sample;
    assign sample = fetch_zero[lane] ? 24'd0 : bank_sample[lane[0] ^ fetch_swap];

    always_ff @(posedge clk) begin
      sample_i[lane] <= sample[23:12];
      sample_q[lane] <= sample[11:0];
    end
  end

  // COEFFICIENT ACCESS
  // The read is issued with the samples, so its data meets the products at the add stage and the
  // write follows it by three cycles.
  assign coef_read_enable = sample_valid;
  assign coef_read_address = {sample_subband, sample_group};
  assign coef_write_enable = result_valid;
  assign coef_write_address = result_address;
  assign clear_zero = clear_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= (sum_valid & ~flush) | clear_running;
    end
  end

  always_ff @(posedge clk) begin
    result_address <= clear_running ? clear_address : {sum_subband, sum_group};
  end

  // Updates of one subband are at least eight cycles apart and a read leads its write by three, so a
  // bank never sees a read and a write of one address in the same cycle and nothing is forwarded.
  assert property (@(posedge clk) disable iff (!rst_n) !(coef_read_enable && coef_write_enable && coef_read_address == coef_write_address));

  // STEP SCALING
  // The product is taken from the issuing entry in its second cycle and the lanes load the scaled
  // error in its third, in time for the first tap group at the multiplier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_phase <= '0;
    end else begin
      scale_phase <= {scale_phase[0], start};
    end
  end

  always_ff @(posedge clk) begin
    scale_product_i <= 22'($signed(current_error_i) * $signed({1'b0, current_step[9:0]}));
    scale_product_q <= 22'($signed(current_error_q) * $signed({1'b0, current_step[9:0]}));
    scale_left <= current_step[14:10] == 5'd0;
    scale_shift <= current_step[14:10] - 5'd1;
  end

  // The value is rounded half up from the bit below the result. The limits are tested before the
  // rounding increment, so that the increment covers only the 16 bits that are kept.
  function automatic logic signed [15:0] scale(input logic signed [21:0] product, input logic left, input logic [4:0] shift);
    logic signed [26:0] widened;
    logic signed [26:0] shifted;
    logic signed [25:0] half;
    logic               round;
    logic               above;
    logic               below;
    widened = {product[21], product, 4'd0};
    shifted = left ? (widened <<< 1) : (widened >>> shift);
    half = shifted[26:1];
    round = shifted[0];
    above = !half[25] && (half[24:15] != '0 || (half[14:0] == '1 && round));
    below = half[25] && half[24:15] != '1 && !(half[24:15] == 10'h3fe && half[14:0] == '1 && round);
    if (above) begin
      return 16'sh7fff;
    end
    if (below) begin
      return 16'sh8000;
    end
    return half[15:0] + {15'd0, round};
  endfunction

  assign scaled_next_i = scale(scale_product_i, scale_left, scale_shift);
  assign scaled_next_q = scale(scale_product_q, scale_left, scale_shift);
  assign scaled_load = scale_phase[1];

  // COEFFICIENT CLEAR
  // A clear waits until the updates already accepted have passed the add stage, so its zeros follow
  // them on the stream. A request during a restart is merged with it. A software clear accepts and
  // discards the samples offered meanwhile, because they were measured against coefficients that are
  // being removed; a restart after reset or BIST holds them with ready low.
  assign idle = queue_empty & ~current_valid & ~read_valid & ~fetch_valid & ~sample_valid & ~product_valid & ~sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_running <= 1'b0;
      clear_software <= 1'b0;
      clear_address <= '0;
      clear_busy <= 1'b1;
    end else if (flush) begin
      clear_pending <= 1'b1;
      clear_running <= 1'b0;
      clear_software <= 1'b0;
      clear_address <= '0;
      clear_busy <= 1'b1;
    end else if (clear_running) begin
      clear_running <= clear_address != '1;
      clear_software <= clear_software & (clear_address != '1);
      clear_address <= clear_address + 1'b1;
      clear_busy <= clear_address != '1;
    end else if (clear_pending) begin
      clear_pending <= ~idle;
      clear_running <= idle;
    end else if (clear_req) begin
      clear_pending <= 1'b1;
      clear_software <= 1'b1;
      clear_busy <= 1'b1;
    end
  end

  assign block = clear_busy & ~clear_software;
  assign discard = clear_software | clear_req;

endmodule
