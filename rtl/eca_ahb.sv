// AHB-Lite slave for the block registers.
module eca_ahb (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,     // word access, bits 1:0 unused
  input  logic [1:0]  ahb_htrans,    // only NONSEQ and SEQ matter
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,     // every access is a word access
  input  logic [31:0] ahb_hwdata,    // widest register is 28 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic [3:0]  clear_busy,
  output logic [3:0]  adapt_en,
  output logic [3:0]  clear_req,
  output logic [11:0] mu,
  output logic [27:0] delta,
  output logic [3:0]  pavg
);

  localparam logic [31:0] ID_VALUE = 32'h0ECA_0100;

  typedef enum logic [2:0] {
    READY,
    WAIT_FREE,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        address_phase;
  logic [9:0]  word;
  logic        config_access;
  logic        clk_ready;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        held_write;
  logic [2:0]  held_index;
  logic [27:0] held_data;
  logic [27:0] read_data;

  // CLK DOMAIN READY
  // The clk-domain reset itself clears this chain, so CLK_READY falls as soon
  // as the reset is asserted and no acknowledge can overtake it.
  eca_reset_sync u_clk_ready_sync (
    .clk        (hclk),
    .arst_n     (clk_rst_n),
    .test_mode  (1'b0),
    .test_rst_n (1'b1),
    .rst_n      (clk_ready)
  );

  eca_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // DECODE
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[11:2];
  assign config_access = (word >= 10'd4) && (word <= 10'd8);

  // BUS STATE
  // A request is raised only after the previous acknowledge has returned to 0.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      state <= READY;
      request <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          state <= READY;
          if (address_phase) begin
            if (config_access) begin
              state <= clk_ready ? WAIT_FREE : ERROR_FIRST;
            end else if (word == 10'd0) begin
              ahb_hrdata <= ID_VALUE;
            end else if (word == 10'd1) begin
              ahb_hrdata <= {31'b0, clk_ready};
            end else begin
              ahb_hrdata <= '0;
            end
          end
        end

        WAIT_FREE: begin
          if (!clk_ready) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_sync) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (!clk_ready) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= READY;
            request <= 1'b0;
            ahb_hrdata <= {4'b0, read_data};
          end
        end

        ERROR_FIRST: state <= ERROR_SECOND;

        default: state <= READY;
      endcase
    end
  end

  assign ahb_hreadyout = (state == READY) || (state == ERROR_SECOND);
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND);

  // HELD ACCESS
  // No reset here, so an hclk reset can't change what a pending request
  // carries while the clk side may still act on it.
  always_ff @(posedge hclk) begin
    if (ahb_hreadyout && address_phase && config_access) begin
      held_write <= ahb_hwrite;
      held_index <= 3'(word - 10'd4);
    end
    if (state == WAIT_FREE && clk_ready && !acknowledge_sync) begin
      held_data <= ahb_hwdata[27:0];
    end
  end

  // CLK DOMAIN REGISTERS
  eca_ahb_regs u_regs (
    .clk         (clk),
    .clk_rst_n   (clk_rst_n),
    .request     (request),
    .write       (held_write),
    .index       (held_index),
    .write_data  (held_data),
    .clear_busy  (clear_busy),
    .acknowledge (acknowledge),
    .read_data   (read_data),
    .adapt_en    (adapt_en),
    .clear_req   (clear_req),
    .mu          (mu),
    .delta       (delta),
    .pavg        (pavg)
  );

endmodule
