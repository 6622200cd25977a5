// ============================================================================
// stil_replay_tb.sv : STIL vector replay on the gate-level ste netlist
// ============================================================================

`timescale 1ps/1ps

module stil_replay_tb;

  // Port buses and the ste instance, written by stil_replay.py from the
  // Signals block of the STIL file
  `include "stil_replay_ports.svh"

  int    stimulus;
  int    dump;
  int    count;
  int    lines = 0;
  int    delay;
  int    strobe;
  string stimulus_name;
  string dump_name;

  // Each line holds the delay from the previous line, a strobe flag and the
  // input values from then on. Outputs are sampled before the new inputs
  // are applied.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("dump=%s", dump_name)) begin
      $display("STIL TB ERROR: +stimulus=<file> and +dump=<file> needed");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    dump     = $fopen(dump_name, "w");
    if (stimulus == 0 || dump == 0) begin
      $display("STIL TB ERROR: cannot open %s or %s", stimulus_name, dump_name);
      $finish;
    end

    forever begin
      count = $fscanf(stimulus, "%d %d %b\n", delay, strobe, next_drive);
      if (count != 3) begin
        break;
      end
      #(delay);
      if (strobe != 0) begin
        $fdisplay(dump, "%b", sense);
      end
      drive = next_drive;
      lines++;
    end

    $fdisplay(dump, "end %0d", lines);
    $fclose(dump);
    $finish;
  end

endmodule
