// SRAM leaf clock gate check

module ssc_sram_clock_check #(
  parameter string MACRO = "u_ram",
  parameter int    SHOWN_ERRORS = 4
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic regional_clk,
  input logic enable,
  input logic test_enable,
  input logic macro_clk
);

  // Name the macro by its path from the testbench's top
  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  string label;

  initial label = {parent_of($sformatf("%m")), ".", MACRO};

  bit      reset_seen = 1'b0;
  bit      armed = 1'b0;
  logic    enable_before;
  realtime core_rise_at = 0.0;
  realtime regional_rise_at = 0.0;
  realtime macro_rise_at = 0.0;
  int      regional_rises = 0;
  int      macro_rises = 0;
  longint  core_cycle = 0;
  longint  core_edges = 0;
  longint  regional_edges = 0;
  longint  pulses = 0;
  longint  errors = 0;

  task automatic fault(string what);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $error("sram clock check: %s: %s in core cycle %0d (regional clock %0d rise(s), enable %b, macro clock %0d rise(s))",
             label, what, core_cycle, regional_rises, enable_before, macro_rises);
    end
  endtask

  // Record the edges of the rising time step
  always @(posedge core_clk) begin
    core_cycle++;
    core_rise_at = $realtime;
  end

  always @(posedge regional_clk) begin
    regional_rises++;
    regional_rise_at = $realtime;
  end

  // Every macro edge must follow the core clock's edge of the same sense,
  // which also catches a zero-width glitch. The macro must also see the
  // enable from before the edge: in a zero-delay netlist a macro clock that
  // is more cells deep than its input flops' can arrive after they change.
  always @(posedge macro_clk) begin
    macro_rises++;
    macro_rise_at = $realtime;
    if (armed && core_clk !== 1'b1) fault("macro clock rose while core_clk is low");
    if (armed && (enable | test_enable) !== enable_before) fault("macro clocked after its enable changed");
  end

  always @(negedge macro_clk) begin
    if (armed && core_clk !== 1'b0) fault("macro clock fell while core_clk is high");
  end

  always @(macro_clk) begin
    if (armed && $isunknown(macro_clk)) fault("macro clock unknown");
  end

  // Follow the enable through the low phase, as the gate's latch does. The
  // enable's flops change it in the rising time step, where the gate has
  // already closed its latch, so that change waits for the falling edge.
  always @(enable or test_enable) begin
    if (core_clk === 1'b0) enable_before = enable | test_enable;
  end

  // Judge each rising time step half a cycle later, once it has settled,
  // so that no result depends on the order of events within it
  always @(negedge core_clk) begin
    bit regional_runs;
    bit expected;
    if (armed) begin
      core_edges++;
      regional_runs = regional_rises > 0 && regional_rise_at == core_rise_at;
      if (regional_runs) regional_edges++;
      expected = regional_runs && enable_before === 1'b1;
      if (macro_rises > 1) begin
        fault("glitch: more than one macro clock edge in a cycle");
      end else if (macro_rises == 1 && macro_rise_at != core_rise_at) begin
        fault("macro clock rose off the core edge");
      end else if (regional_runs && $isunknown(enable_before)) begin
        fault("enable unknown at an edge of the regional clock");
      end else if (expected && macro_rises == 0) begin
        fault("missing pulse: regional clock ran with the enable high");
      end else if (!expected && macro_rises != 0) begin
        fault("extra pulse: enable low or regional clock stopped");
      end else if (macro_rises == 1) begin
        pulses++;
      end
    end

    // Arm at the first release of the core reset
    if (core_rst_n === 1'b0) reset_seen = 1'b1;
    else if (reset_seen && core_rst_n === 1'b1) armed = 1'b1;

    enable_before = enable | test_enable;
    regional_rises = 0;
    macro_rises = 0;
  end

  final begin
    $display("sram clock check: %s: %0d pulses checked, %0d regional clock edges, %0d core edges, %0d errors",
             label, pulses, regional_edges, core_edges, errors);
    if (core_edges == 0) $error("sram clock check: %s: no core edge checked", label);
    if (errors > SHOWN_ERRORS) $error("sram clock check: %s: %0d errors in all", label, errors);
  end

endmodule
