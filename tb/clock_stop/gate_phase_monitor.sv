// phase monitor bound into every clock gate cell
`timescale 1ns/10ps
package gate_phase_pkg;
  localparam real LIMIT = 0.45;
  string domains[5] = '{"SCLK", "CCLK", "DCLK", "LAGS", "FINE"};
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

  // The root gates and the estimator's lag gate are told apart by their wrapper's instance
  // name. Every other gate, instantiated or inferred, counts as a fine gate.
  initial begin
    string path;
    path = $sformatf("%m");
    domain = "FINE";
    for (int index = 0; index + 10 <= path.len(); index++) begin
      if (index + 11 <= path.len()) begin
        case (path.substr(index, index + 10))
          "u_sclk_gate": domain = "SCLK";
          "u_cclk_gate": domain = "CCLK";
          "u_dclk_gate": domain = "DCLK";
          default: ;
        endcase
      end
      if (path.substr(index, index + 9) == "u_lag_gate") domain = "LAGS";
    end
    if (!shortest_high.exists(domain)) begin
      shortest_high[domain] = 1.0e9;
      shortest_low[domain] = 1.0e9;
      pulses[domain] = 0;
    end
  end

  // The reference is the shortest period seen at the gate's clock input, which is itself
  // gated for every gate below a root gate.
  always @(posedge clk) begin
    if (clock_rise >= 0.0 && (period == 0.0 || $realtime - clock_rise < period)) period = $realtime - clock_rise;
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

// Summary at the end of the run. A root gate that never ran fails, and with
// +require_all_gates so do the lag gate and the fine gates.
module gate_phase_report;
  import gate_phase_pkg::*;
  final begin
    int missing;
    bit all_gates;
    missing = 0;
    all_gates = $test$plusargs("require_all_gates");
    foreach (domains[index]) begin
      string domain;
      domain = domains[index];
      if (!pulses.exists(domain) || pulses[domain] == 0) begin
        $display("gate phases: %s gates not seen or never pulsed", domain);
        if (all_gates || (domain != "LAGS" && domain != "FINE")) missing++;
      end else begin
        $display("gate phases: %s shortest high %0.3f ns, shortest low %0.3f ns, %0d pulses",
                 domain, shortest_high[domain], shortest_low[domain], pulses[domain]);
      end
    end
    if (missing || violations) $error("gate phases: FAIL, %0d violations, %0d gate groups missing", violations, missing);
    else $display("GATE PHASES PASS");
  end
endmodule

bind sg13g2_slgcp_1 gate_phase_monitor u_phase_monitor (.clk(CLK), .gated_clk(GCLK));
bind maloja_sync gate_phase_report u_phase_report ();
