// March C- memory BIST sequencer and zero pass for the 16 macros.
module eca_bist (
  input  logic        clk,
  input  logic        test_rst_n,
  input  logic        bist_start_toggle,
  input  logic        clear_start,
  input  logic [15:0] bist_fail,
  output logic        clear_done,
  output logic        bist_hold,
  output logic [13:0] bist_cmd,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [15:0] bist_fail_map
);

  // The last read needs 2 broadcast stages, the collar input register, the
  // macro, the read data register and the compare before its fail bit is seen.
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    ZERO,
    DRAIN
  } state_t;

  state_t     state;
  logic       march_run;        // the run in flight is March C-, not the zero pass
  logic       first_command;
  logic [2:0] element;
  logic       second_operation;
  logic [7:0] address_count;
  logic [2:0] drain_count;
  logic       toggle_sync;
  logic       toggle_seen;
  logic       start;

  logic       operation_read;
  logic       element_end;
  logic       last_command;
  logic [7:0] operation_address;
  logic [13:0] march_command;

  // START DETECTION
  eca_sync u_start_sync (
    .clk   (clk),
    .rst_n (test_rst_n),
    .d     (bist_start_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign start = toggle_sync ^ toggle_seen;

  // MARCH C- OPERATION
  // Elements 0 to 5: any(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), any(r0).
  always_comb begin
    operation_read = (element == 3'd5) || (element != 3'd0 && !second_operation);
    operation_address = (element == 3'd3 || element == 3'd4) ? ~address_count : address_count;
    march_command = '0;
    march_command[7:0] = operation_address;
    march_command[8] = !operation_read & element[0];
    march_command[9] = !operation_read;
    march_command[10] = operation_read;
    march_command[11] = operation_read & !element[0];
    march_command[12] = 1'b1;
    march_command[13] = first_command;
  end

  assign element_end = (address_count == 8'hFF) && (element == 3'd0 || element == 3'd5 || second_operation);
  assign last_command = element_end && element == 3'd5;

  // SEQUENCER
  // A zero pass aborts a March run, and a start while busy is dropped.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      state <= IDLE;
      march_run <= 1'b0;
      first_command <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      address_count <= '0;
      drain_count <= '0;
      bist_cmd <= '0;
      bist_hold <= 1'b0;
      clear_done <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail_map <= '0;
    end else begin
      clear_done <= 1'b0;

      if (clear_start) begin
        state <= ZERO;
        march_run <= 1'b0;
        address_count <= '0;
        bist_cmd <= '0;
        bist_hold <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= MARCH;
              march_run <= 1'b1;
              first_command <= 1'b1;
              element <= '0;
              second_operation <= 1'b0;
              address_count <= '0;
              bist_hold <= 1'b1;
              bist_done <= 1'b0;
              bist_pass <= 1'b0;
            end
          end

          MARCH: begin
            bist_cmd <= march_command;
            first_command <= 1'b0;
            if (element == 3'd0 || element == 3'd5) begin
              address_count <= address_count + 8'd1;
            end else begin
              second_operation <= !second_operation;
              if (second_operation) begin
                address_count <= address_count + 8'd1;
              end
            end
            if (element_end) begin
              element <= element + 3'd1;
            end
            if (last_command) begin
              state <= DRAIN;
              drain_count <= '0;
            end
          end

          ZERO: begin
            bist_cmd <= {2'b01, 2'b00, 2'b10, address_count};
            address_count <= address_count + 8'd1;
            if (address_count == 8'hFF) begin
              state <= DRAIN;
              drain_count <= '0;
            end
          end

          // The zero pass reads word 0 once its writes are done. Test mode holds every macro enable
          // low, so each read output keeps this 0 instead of the last functional word, which the
          // first capture would load into a scanned register.
          DRAIN: begin
            bist_cmd <= {2'b01, 1'b0, !march_run && drain_count == 3'd0, 10'b0};
            drain_count <= drain_count + 3'd1;
            if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
              state <= IDLE;
              bist_cmd <= '0;
              bist_hold <= 1'b0;
              if (march_run) begin
                bist_done <= 1'b1;
                bist_pass <= (bist_fail == 16'b0);
                bist_fail_map <= bist_fail;
              end else begin
                clear_done <= 1'b1;
              end
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule
