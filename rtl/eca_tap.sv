// Test access port with IDCODE, BYPASS, BIST and SCAN_CTRL data registers.
module eca_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [15:0] bist_fail_map,
  input  logic        tm_done,
  input  logic        tm_ack,
  output logic        bist_start_toggle,
  output logic        tm_request,
  output logic        intest_request,
  output logic        extest_request
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST = 4'b1000;
  localparam logic [3:0] SCAN_CTRL = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ECA_0001;

  logic test_logic_reset;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;

  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;        // shared by all data registers, bit 0 nearest TDO
  logic        bist_done_sync;
  logic        bist_done_seen;
  logic        bist_running;
  logic        tm_done_sync;
  logic        tm_ack_sync;
  logic        bist_status_valid;
  logic        tm_status_done;

  eca_tap_ctrl u_ctrl (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  // STATUS FROM CLK
  eca_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_done, tm_done, tm_ack}),
    .q     ({bist_done_sync, tm_done_sync, tm_ack_sync})
  );

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IDCODE;
    end else if (test_logic_reset) begin
      instruction <= IDCODE;
    end else if (capture_ir) begin
      ir_shift <= IR_CAPTURE;
    end else if (shift_ir) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  // STATUS SEEN BY CAPTURE-DR
  // The synchronized done bits lag a start or a request by several clk and
  // tck cycles. A BIST run counts from its start until done is seen rising,
  // and its status reads 0 until then. The sequencer's acknowledge names
  // the mode that its last finished sequence left, and changes only on the
  // edge where done rises, so SCAN_CTRL reads done 1 only once the sequence
  // for the request held here has ended. A request changed again during a
  // sequence reads 0 until the sequence that follows it ends.
  assign bist_status_valid = bist_done_sync & !bist_running;
  assign tm_status_done = tm_done_sync & (tm_ack_sync == tm_request);

  // DATA REGISTERS
  // Fail map and pass are taken only while the masked done is 1, because
  // they are held stable in the clk domain from the end of a run on.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (capture_dr) begin
      case (instruction)
        IDCODE:    dr_shift <= IDCODE_VALUE;
        BIST:      dr_shift <= {14'b0, bist_status_valid ? bist_fail_map : 16'b0, bist_status_valid & bist_pass,
                                bist_status_valid};
        SCAN_CTRL: dr_shift <= {28'b0, extest_request, intest_request, tm_status_done, tm_request};
        default:   dr_shift <= '0;
      endcase
    end else if (shift_dr) begin
      case (instruction)
        IDCODE:    dr_shift <= {tdi, dr_shift[31:1]};
        BIST:      dr_shift[17:0] <= {tdi, dr_shift[17:1]};
        SCAN_CTRL: dr_shift[3:0] <= {tdi, dr_shift[3:1]};
        default:   dr_shift[0] <= tdi;
      endcase
    end
  end

  // BIST START
  // A run counts as in progress from the toggle until done is seen rising, or
  // until a test-mode change (done low) aborts it with the zero pass.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
      bist_running <= 1'b0;
      bist_done_seen <= 1'b0;
    end else begin
      bist_done_seen <= bist_done_sync;
      if (update_dr && instruction == BIST && dr_shift[0] && !bist_running) begin
        bist_start_toggle <= !bist_start_toggle;
        bist_running <= 1'b1;
      end else if ((bist_done_sync && !bist_done_seen) || !tm_done_sync) begin
        bist_running <= 1'b0;
      end
    end
  end

  // TEST-MODE AND WRAPPER REQUESTS
  // Test-Logic-Reset returns the block to functional operation, as trst_n does.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tm_request <= 1'b0;
      intest_request <= 1'b0;
      extest_request <= 1'b0;
    end else if (test_logic_reset) begin
      tm_request <= 1'b0;
      intest_request <= 1'b0;
      extest_request <= 1'b0;
    end else if (update_dr && instruction == SCAN_CTRL) begin
      tm_request <= dr_shift[0];
      intest_request <= dr_shift[2];
      extest_request <= dr_shift[3];
    end
  end

  // TDO
  // Launched on the falling edge, and 0 outside the two shift states.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (shift_dr & dr_shift[0]) | (shift_ir & ir_shift[0]);
    end
  end

endmodule
