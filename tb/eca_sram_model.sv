`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import eca_mem_pkg::*;

  logic [31:0] memory [256];
  logic [31:0] a_data;
  logic [31:0] b_data;

  string instance_name;
  string matched_name;
  bit    stuck_here;

  // POWER-UP CONTENTS
  // The macro powers up with unknown contents. Random values stand in for
  // them, so a design that reads an unwritten word sees a wrong value rather
  // than zero.
  initial begin
    instance_name = $sformatf("%m");
    matched_name = "";
    stuck_here = 1'b0;
    for (int address = 0; address < 256; address++) begin
      memory[address] = $urandom();
    end
    a_data = $urandom();
    b_data = $urandom();
  end

  // PORT SELECTION
  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_write_data;
  logic [31:0] a_mask;
  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [31:0] b_write_data;
  logic [31:0] b_mask;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_write_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // STUCK BIT
  // The fault names a macro by the instance names on its path. Generate
  // scopes may sit between them and a netlist may flatten the path into one
  // escaped name, so each dot-separated name is searched for in order.
  function automatic bit name_contains(input string name, input string part);
    int name_position;
    int part_position;
    int part_end;
    int length;
    bit found;
    string wanted;
    if (part.len() == 0) begin
      return 1'b0;
    end
    name_position = 0;
    part_position = 0;
    while (part_position < part.len()) begin
      part_end = part_position;
      while (part_end < part.len() && part[part_end] != ".") begin
        part_end++;
      end
      length = part_end - part_position;
      if (length > 0) begin
        wanted = part.substr(part_position, part_end - 1);
        found = 1'b0;
        while (name_position + length <= name.len() && !found) begin
          if (name.substr(name_position, name_position + length - 1) == wanted) begin
            found = 1'b1;
          end
          name_position++;
        end
        if (!found) begin
          return 1'b0;
        end
        name_position = name_position + length - 1;
      end
      part_position = part_end + 1;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] apply_fault(logic [31:0] data);
    logic [31:0] result;
    result = data;
    if (stuck_instance != matched_name) begin
      matched_name = stuck_instance;
      stuck_here = name_contains(instance_name, matched_name);
      if (stuck_here) begin
        stuck_matches = stuck_matches + 1;
      end
    end
    if (stuck_here) begin
      result[stuck_bit[4:0]] = stuck_value;
    end
    return result;
  endfunction

  // PORT A
  // A read returns the contents before this edge's writes from the other
  // port. A read and write on the same port return the written word.
  always @(posedge a_clock) begin
    if (a_enable === 1'b1 && a_write === 1'b1) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_write_data & a_mask);
      if (a_read === 1'b1) begin
        a_data <= apply_fault((memory[a_address] & ~a_mask) | (a_write_data & a_mask));
      end
    end else if (a_enable === 1'b1 && a_read === 1'b1) begin
      a_data <= apply_fault(memory[a_address]);
    end
  end

  // PORT B
  always @(posedge b_clock) begin
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_write_data & b_mask);
      if (b_read === 1'b1) begin
        b_data <= apply_fault((memory[b_address] & ~b_mask) | (b_write_data & b_mask));
      end
    end else if (b_enable === 1'b1 && b_read === 1'b1) begin
      b_data <= apply_fault(memory[b_address]);
    end
  end

  // TEST MODE ENABLES
  always @(posedge A_CLK) begin
    if (test_mode_window) begin
      test_mode_checked++;
      if (A_MEN !== 1'b0 || B_MEN !== 1'b0 || A_BIST_MEN !== 1'b0 || B_BIST_MEN !== 1'b0) begin
        test_mode_enables++;
        if (test_mode_enables <= 4)
          $display("BENCH FAIL %0.1f ns: %s enables A_MEN %b B_MEN %b A_BIST_MEN %b B_BIST_MEN %b in test mode",
                   $realtime, instance_name, A_MEN, B_MEN, A_BIST_MEN, B_BIST_MEN);
      end
    end
  end

  // READ OUTPUT IN TEST MODE
  // B_DOUT is left open and B_REN tied low, so no register sees it.
  bit read_reported = 1'b0;

  always @(posedge A_CLK) begin
    if (test_mode_window || read_zero_window) begin
      read_zero_checked++;
      if (A_DOUT !== 32'h0) begin
        read_zero_faults++;
        if (!read_reported)
          $display("BENCH FAIL %0.1f ns: %s A_DOUT 0x%08h at a capture edge",
                   $realtime, instance_name, A_DOUT);
        read_reported = 1'b1;
      end
    end
    if (read_survey) begin
      read_surveyed++;
      if (A_DOUT !== 32'h0)
        read_nonzero++;
    end
  end

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

endmodule
