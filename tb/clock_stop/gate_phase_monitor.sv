// phase monitor bound into every clock gate cell; only the three root gates are judged
`timescale 1ns/10ps
package gate_phase_pkg;
  localparam real LIMIT = 0.45;
  string domains[3] = '{"SCLK", "CCLK", "DCLK"};
  real shortest_high[string];
  real shortest_low[string];
  int pulses[string];
  int violations = 0;
endpackage

module gate_phase_monitor (
  input wire clk,
  input wire gated_clk
);
  import gate_phase_pkg::*;

  string domain = "";
  realtime clock_rise = -1.0;
  realtime period = 0.0;
  realtime gated_edge = -1.0;

  // the root gates are told apart by their wrapper's instance name
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 11 <= path.len(); index++) begin
      case (path.substr(index, index + 10))
        "u_sclk_gate": domain = "SCLK";
        "u_cclk_gate": domain = "CCLK";
        "u_dclk_gate": domain = "DCLK";
        default: ;
      endcase
    end
    if (domain != "") begin
      shortest_high[domain] = 1.0e9;
      shortest_low[domain] = 1.0e9;
      pulses[domain] = 0;
    end
  end

  // the ungated clock's last period is the reference
  always @(posedge clk) begin
    if (clock_rise >= 0.0) period = $realtime - clock_rise;
    clock_rise = $realtime;
  end

  always @(gated_clk) begin
    if (domain != "" && period > 0.0 && gated_edge >= 0.0 && !$isunknown(gated_clk)) begin
      realtime phase;
      phase = $realtime - gated_edge;
      if (gated_clk === 1'b0) begin
        pulses[domain]++;
        if (phase < shortest_high[domain]) shortest_high[domain] = phase;
      end else if (phase < shortest_low[domain]) begin
        shortest_low[domain] = phase;
      end
      if (phase < LIMIT * period) begin
        violations++;
        $error("%s gated clock: %s phase of %0.3f ns at %0.3f ns, limit %0.3f ns", domain,
               gated_clk === 1'b0 ? "high" : "low", phase, $realtime, LIMIT * period);
      end
    end
    gated_edge = $realtime;
  end
endmodule

// summary at the end of the run; a root gate that never ran fails
module gate_phase_report;
  import gate_phase_pkg::*;
  final begin
    int missing;
    missing = 0;
    foreach (domains[index]) begin
      string domain;
      domain = domains[index];
      if (!pulses.exists(domain) || pulses[domain] == 0) begin
        $display("gate phases: %s root gate not seen or never pulsed", domain);
        missing++;
      end else begin
        $display("gate phases: %s shortest high %0.3f ns, shortest low %0.3f ns, %0d pulses",
                 domain, shortest_high[domain], shortest_low[domain], pulses[domain]);
      end
    end
    if (missing || violations) $error("gate phases: FAIL, %0d violations, %0d root gates missing", violations, missing);
    else $display("GATE PHASES PASS");
  end
endmodule

bind sg13g2_slgcp_1 gate_phase_monitor u_phase_monitor (.clk(CLK), .gated_clk(GCLK));
bind maloja_sync gate_phase_report u_phase_report ();
