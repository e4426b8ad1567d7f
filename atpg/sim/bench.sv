// Replays a compiled pattern program on the block's final netlist.

package atpg_state;

  event load;
  event save;
  bit bits[];
  bit enable[];
  int map[string];
  string prefix = "atpg_bench.dut.";

  function automatic int index(string name);
    string key;
    if (name.len() <= prefix.len() || name.substr(0, prefix.len() - 1) != prefix) begin
      return -1;
    end
    key = name.substr(prefix.len(), name.len() - 1);
    return map.exists(key) ? map[key] : -1;
  endfunction

endpackage

package atpg_fault;

  event change;
  event launch;
  string path = "";
  int model = 0;   // 0 none, 1 stuck-at 0, 2 stuck-at 1, 3 slow to rise, 4 slow to fall

endpackage

// Stands between a cell pin and its net. Only the site whose flat path is
// selected takes the fault, so the partition's four copies stay apart. A
// transition fault holds the pin at its value before the launch pulse
// when that value is the one that is slow to leave.
module atpg_fault_site (input in, output out);
  bit active = 1'b0;
  bit held = 1'b0;
  int model = 0;

  always @(atpg_fault::change) begin
    active = $sformatf("%m") == atpg_fault::path;
    model = active ? atpg_fault::model : 0;
    held = model == 3;
  end

  always @(atpg_fault::launch) held = in;

  assign out = model == 1 ? 1'b0 :
               model == 2 ? 1'b1 :
               model == 3 ? in & held :
               model == 4 ? in | held : in;
endmodule

module atpg_bench;

  timeunit 1ps;
  timeprecision 1ps;

`include "pins.svh"

  logic [INPUTS-1:0] pins_in = '0;
  wire [OUTPUTS-1:0] pins_out;

`include "dut.svh"

  // NAMES AND STATE
  string signal_names[];
  string cell_names[];
  bit snapshot[];
  bit nonscan[];
  int cells;
  int signals;

  task automatic read_names(input string path, ref string names[]);
    int fd;
    int number;
    string line;
    string words[3];
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "PATTERN SIM FAIL cannot read %s", path);
    end
    count = 0;
    while ($fgets(line, fd)) count++;
    $fclose(fd);
    names = new[count];
    fd = $fopen(path, "r");
    for (int i = 0; i < count; i++) begin
      void'($fgets(line, fd));
      void'($sscanf(line, "%d %s %s", number, words[0], words[1]));
      if (number != i) begin
        $fatal(1, "PATTERN SIM FAIL %s line %0d is out of order", path, i + 1);
      end
      names[i] = words[1];
    end
    $fclose(fd);
  endtask

  // RESULTS
  string pattern = "setup";
  int pattern_mismatches;
  int patterns;
  int failing_patterns;
  int mismatches;
  int messages;
  int message_limit = 20;
  int nonscan_changes;
  longint vectors;

  bit record = 1'b0;

  task automatic mismatch(input string what);
    if (record) return;
    mismatches++;
    pattern_mismatches++;
    if (messages < message_limit) begin
      $display("mismatch %s %s", pattern, what);
      messages++;
    end
  endtask

  task automatic close_pattern;
    if (pattern_mismatches > 0) begin
      failing_patterns++;
      $display("pattern %s FAIL %0d", pattern, pattern_mismatches);
    end
    pattern_mismatches = 0;
  endtask

  // EVENTS
  // One vector: events at their times within the period, each a drive of
  // an input (0, 1, or 2 for an unknown, driven as a random bit) or a
  // strobe of an output (3 expects 0, 4 expects 1).
  task automatic vector(input int fd, input longint period, input int count);
    longint start;
    longint at;
    int signal;
    int action;
    string line;
    start = $time;
    for (int i = 0; i < count; i++) begin
      void'($fgets(line, fd));
      void'($sscanf(line, "%d %d %d", at, signal, action));
      if (start + at > $time) #(start + at - $time);
      if (signal >= 0 && signal < INPUTS) begin
        pins_in[signal] = action == 2 ? 1'($urandom) : action[0];
      end else if (signal < 0) begin
        -> atpg_fault::launch;
        #1;
      end else if (record) begin
        $display("record-output %s %s %s", pattern, signal_names[signal], pins_out[signal - INPUTS] ? "H" : "L");
      end else if (pins_out[signal - INPUTS] !== (action == 4)) begin
        mismatch($sformatf("output %s at %0d ps of vector %0d got %b expected %0d", signal_names[signal],
                           at, vectors, pins_out[signal - INPUTS], action - 3));
      end
    end
    if (start + period > $time) #(start + period - $time);
    vectors++;
  endtask

  // SCAN STATE
  // Loads and unloads list the scan cells chain by chain from the scan-in
  // end; order gives each one's number in the cell list.
  int order[];

  task automatic read_order(input int fd, input int count);
    order = new[count];
    for (int i = 0; i < count; i++) begin
      if ($fscanf(fd, "%d", order[i]) != 1 || order[i] < 0 || order[i] >= cells) begin
        $fatal(1, "PATTERN SIM FAIL scan order entry %0d is unreadable", i);
      end
    end
  endtask

  task automatic deposit(input string data);
    if (data.len() != order.size()) begin
      $fatal(1, "PATTERN SIM FAIL load of %0d cells, the scan order has %0d", data.len(), order.size());
    end
    for (int i = 0; i < cells; i++) atpg_state::enable[i] = 1'b0;
    for (int i = 0; i < order.size(); i++) begin
      atpg_state::enable[order[i]] = data[i] == "0" || data[i] == "1";
      atpg_state::bits[order[i]] = data[i] == "1";
    end
    -> atpg_state::load;
    #1;
  endtask

  task automatic unload(input string data);
    if (data.len() != order.size()) begin
      $fatal(1, "PATTERN SIM FAIL unload of %0d cells, the scan order has %0d", data.len(), order.size());
    end
    -> atpg_state::save;
    #1;
    if (record) begin
      string bits = "";
      for (int i = 0; i < order.size(); i++) bits = {bits, atpg_state::bits[order[i]] ? "1" : "0"};
      $display("record-state %s %s", pattern, bits);
    end
    for (int i = 0; i < order.size(); i++) begin
      if ((data[i] == "0" || data[i] == "1") && atpg_state::bits[order[i]] != (data[i] == "1")) begin
        mismatch($sformatf("cell %s got %b expected %s", cell_names[order[i]], atpg_state::bits[order[i]], data[i]));
      end
    end
  endtask

  task automatic restore_nonscan;
    for (int i = 0; i < cells; i++) begin
      atpg_state::enable[i] = nonscan[i];
      atpg_state::bits[i] = snapshot[i];
    end
    -> atpg_state::load;
    #1;
  endtask

  task automatic check_nonscan;
    -> atpg_state::save;
    #1;
    for (int i = 0; i < cells; i++) begin
      if (nonscan[i] && atpg_state::bits[i] != snapshot[i]) begin
        nonscan_changes++;
        if (nonscan_changes <= 4) begin
          $display("non-scan flop %s changed to %b after pattern %s", cell_names[i], atpg_state::bits[i], pattern);
        end
      end
    end
  endtask

  // MACROS
  // The zero pass ends with a read of a zeroed word, so every macro's A_DOUT
  // must be 0 after test_setup, as the patterns expect. B_DOUT is never read.
  int macros_zero;
  int macros_checked;

  task automatic check_macro(input string name, input logic [31:0] a_data, input logic [31:0] b_data);
    macros_checked++;
    if (a_data === '0) begin
      macros_zero++;
    end else if (macros_checked - macros_zero <= 4) begin
      $display("macro %s reads A %h after test_setup", name, a_data);
    end
  endtask

`include "macros.svh"

  // PROGRAM
  initial begin
    string program_path;
    string directory;
    string line;
    string word;
    string text;
    int fd;
    int seed;
    longint period;
    int count;
    int model;
    bit done = 1'b0;

    if (!$value$plusargs("program=%s", program_path) || !$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "PATTERN SIM FAIL no +program or +dir");
    end
    void'($value$plusargs("messages=%d", message_limit));
    if ($value$plusargs("stuck=%s", text)) begin
      eca_mem_pkg::stuck_instance = text;
      if ($value$plusargs("stuck_bit=%d", count)) eca_mem_pkg::stuck_bit = count;
      if ($value$plusargs("stuck_value=%d", count)) eca_mem_pkg::stuck_value = count[0];
    end
    record = $test$plusargs("record");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_names({directory, "/signals.txt"}, signal_names);
    read_names({directory, "/cells.txt"}, cell_names);
    signals = signal_names.size();
    cells = cell_names.size();
    if (signals != INPUTS + OUTPUTS) begin
      $fatal(1, "PATTERN SIM FAIL %0d signals listed, the bench has %0d", signals, INPUTS + OUTPUTS);
    end
    atpg_state::bits = new[cells];
    atpg_state::enable = new[cells];
    snapshot = new[cells];
    nonscan = new[cells];
    for (int i = 0; i < cells; i++) begin
      atpg_state::map[cell_names[i]] = i;
    end

    fd = $fopen(program_path, "r");
    if (fd == 0) begin
      $fatal(1, "PATTERN SIM FAIL cannot read %s", program_path);
    end
    while (!done && $fgets(line, fd)) begin
      case (line[0])
        "V": begin
          void'($sscanf(line, "V %d %d", period, count));
          vector(fd, period, count);
        end
        "P": begin
          close_pattern();
          void'($sscanf(line, "P %s", pattern));
          patterns++;
        end
        "L": begin
          void'($sscanf(line, "L %s", text));
          deposit(text);
        end
        "U": begin
          void'($sscanf(line, "U %s", text));
          unload(text);
        end
        "O": begin
          void'($sscanf(line, "O %d", count));
          read_order(fd, count);
        end
        "C": begin
          void'($sscanf(line, "C %s", text));
          if (text.len() != cells) begin
            $fatal(1, "PATTERN SIM FAIL scan cell map of %0d cells, the netlist has %0d", text.len(), cells);
          end
          for (int i = 0; i < cells; i++) nonscan[i] = text[i] == "n";
        end
        "N": begin
          -> atpg_state::save;
          #1;
          snapshot = atpg_state::bits;
        end
        "R": restore_nonscan();
        "Z": begin
          macros_checked = 0;
          macros_zero = 0;
          check_macros();
          $display("macros reading 0 after test_setup: %0d of %0d", macros_zero, macros_checked);
          if (macros_checked == 0 || macros_zero != macros_checked) begin
            $fatal(1, "PATTERN SIM FAIL %0d of %0d macros read a word that is not 0 after test_setup",
                   macros_checked - macros_zero, macros_checked);
          end
        end
        "K": check_nonscan();
        "A": begin
          -> atpg_fault::launch;
          #1;
        end
        "F": begin
          void'($sscanf(line, "F %d %s", model, text));
          atpg_fault::model = model;
          atpg_fault::path = {"atpg_bench.dut.", text};
          -> atpg_fault::change;
          #1;
        end
        "M": begin
          close_pattern();
          pattern = "-";
          $write("%s", line.substr(2, line.len() - 1));
        end
        "Q": begin
          close_pattern();
          $display("patterns %0d, vectors %0d, failing patterns %0d, mismatches %0d, non-scan flops changed %0d",
                   patterns, vectors, failing_patterns, mismatches, nonscan_changes);
          if (eca_mem_pkg::stuck_instance != "") begin
            $display("sram stuck-bit matches %0d", eca_mem_pkg::stuck_matches);
          end
          if (mismatches == 0) begin
            $display("PATTERN SIM PASS");
          end else begin
            $display("PATTERN SIM FAIL %0d mismatches", mismatches);
          end
          done = 1'b1;
        end
        "#", "\n": ;
        default: begin
          $fatal(1, "PATTERN SIM FAIL unparsed program line: %s", line);
        end
      endcase
    end
    if (!done) begin
      $display("PATTERN SIM FAIL the program has no end line");
    end
    $fclose(fd);
    $finish;
  end

endmodule
