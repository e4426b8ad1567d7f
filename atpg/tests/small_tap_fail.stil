STIL 1.0;

Header {
  Title "small: a run with a failing macro";
}

Signals {
  "clk" In; "rst_n" In; "scan_en" In; "a" In; "b" In; "c" In;
  "scan_in[0]" In; "scan_in[1]" In; "scan_in[2]" In;
  "y" Out; "z" Out; "scan_out[0]" Out; "scan_out[1]" Out; "scan_out[2]" Out;
}

SignalGroups {
  "all_inputs" = '"clk" + "rst_n" + "scan_en" + "a" + "b" + "c" + "scan_in[0]" + "scan_in[1]" + "scan_in[2]"';
  "all_outputs" = '"y" + "z" + "scan_out[0]" + "scan_out[1]" + "scan_out[2]"';
}

Timing {
  WaveformTable "tap" {
    Period '100ns';
    Waveforms {
      "all_inputs" { 01N { '0ns' D/U/N; } }
      "all_outputs" { LHX { '0ns' X; '50ns' L/H/X; } }
      "clk" { P { '0ns' D; '60ns' U; '80ns' D; } }
    }
  }
}

PatternBurst "burst" { PatList { "program"; } }

PatternExec { PatternBurst "burst"; }

// In shift, z follows b.
Pattern "program" {
  Ann {* pattern small_z *}
  Ann {* sram stuck-at-0 macro bit 0 *}
  W "tap";
  V { "all_inputs" = 001000000; "all_outputs" = XXXXX; }
  V { "b" = 1; "z" = H; }
  V { "b" = 0; "z" = L; }
  V { "b" = 1; "z" = H; }
}
