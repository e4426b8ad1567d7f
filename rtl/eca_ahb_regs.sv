// Configuration register file in the clk domain, reached by request and acknowledge.
module eca_ahb_regs (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [2:0]  index,
  input  logic [27:0] write_data,
  input  logic [3:0]  clear_busy,
  output logic        acknowledge,
  output logic [27:0] read_data,
  output logic [3:0]  adapt_en,
  output logic [3:0]  clear_req,
  output logic [11:0] mu,
  output logic [27:0] delta,
  output logic [3:0]  pavg
);

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] MU = 3'd2;
  localparam logic [2:0] DELTA = 3'd3;
  localparam logic [2:0] PAVG = 3'd4;

  logic        request_sync;
  logic        access;
  logic [27:0] selected;

  eca_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The held index and write data are stable while the request is up.
  assign access = request_sync & !acknowledge;

  // READ SELECT
  always_comb begin
    case (index)
      CTRL:    selected = {24'b0, adapt_en};
      CLEAR:   selected = {24'b0, clear_busy};
      MU:      selected = {16'b0, mu};
      DELTA:   selected = delta;
      PAVG:    selected = {24'b0, pavg};
      default: selected = '0;
    endcase
  end

  // HANDSHAKE
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= selected;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      adapt_en <= '0;
      clear_req <= '0;
      mu <= 12'h040;
      delta <= 28'h0000100;
      pavg <= 4'd4;
    end else begin
      clear_req <= '0;
      if (access && write) begin
        case (index)
          CTRL:    adapt_en <= write_data[3:0];
          CLEAR:   clear_req <= write_data[3:0];
          MU:      mu <= write_data[11:0];
          DELTA:   delta <= write_data;
          PAVG:    pavg <= write_data[3:0];
          default: ;
        endcase
      end
    end
  end

endmodule
