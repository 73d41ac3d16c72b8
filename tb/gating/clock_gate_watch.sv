// -----------------------------------------------------------------------------
// clock_gate_watch.sv : edge checker of one clock gate
// -----------------------------------------------------------------------------

package gating_pkg;

  // ---------------------------------------------------------------------------
  // Gate classes
  // ---------------------------------------------------------------------------

  typedef enum int {
    KEY_PIPELINE,
    QUERY_SET,
    SHADOW,
    READOUT,
    KV_BANK,
    CENTER,
    NORMALIZER,
    LOAD_BUFFER,
    CODES_STAGING,
    OUTPUT_QUEUE,
    CLASSES
  } gate_class_t;

  function automatic string class_name(input int kind);
    case (kind)
      KEY_PIPELINE:  return "tile key pipeline";
      QUERY_SET:     return "tile Q sets";
      SHADOW:        return "tile shadows";
      READOUT:       return "tile readout";
      KV_BANK:       return "K/V banks";
      CENTER:        return "center";
      NORMALIZER:    return "normalizer";
      LOAD_BUFFER:   return "load buffer";
      CODES_STAGING: return "codes staging";
      OUTPUT_QUEUE:  return "output queue";
      default:       return "unknown";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Tallies
  // ---------------------------------------------------------------------------

  int     gates          [CLASSES];
  int     worked         [CLASSES];
  longint reset_expected [CLASSES];
  longint reset_seen     [CLASSES];
  longint work_expected  [CLASSES];
  longint work_seen      [CLASSES];
  longint extra          [CLASSES];
  longint missing        [CLASSES];
  longint unknown        [CLASSES];
  int     failed_gates   [CLASSES];

  int     watched  [string];
  int     enrolled [string];
  int     messages = 0;

  localparam int MESSAGE_LIMIT = 40;

  function automatic void report(input string text);
    if (messages < MESSAGE_LIMIT) $display("clock_gating: FAIL %s", text);
    messages++;
  endfunction

endpackage

// -----------------------------------------------------------------------------
// Watch
// -----------------------------------------------------------------------------

// The unit's model sets judged, in_reset and work at each rising core edge
// from the values before that edge. The gated clock must give an edge at
// that core edge exactly when in_reset or work is set.
module clock_gate_watch #(
  parameter int KIND = 0
) (
  input logic  clk,
  input logic  gated_clk,
  input logic  test_enable,
  input logic  judged,
  input logic  in_reset,
  input logic  work,
  input var string name
);

  import gating_pkg::*;

  logic   edge_value = 1'b0;
  bit     edge_seen  = 1'b0;
  bit     edge_odd   = 1'b0;
  bit     failed     = 1'b0;
  bit     has_worked = 1'b0;
  longint core_edges = 0;

  initial begin
    #1;
    watched[name] = KIND;
    gates[KIND]++;
  end

  always @(posedge clk) core_edges++;

  // A rising gated edge between core edges is a glitch.
  always @(posedge gated_clk) begin
    if (clk !== 1'b1) begin
      edge_odd = 1'b1;
    end else begin
      edge_seen  = 1'b1;
      edge_value = gated_clk;
    end
  end

  function automatic void fault(input string what);
    if (!failed) begin
      failed_gates[KIND]++;
      report($sformatf("%s: %s at core edge %0d", name, what, core_edges));
    end
    failed = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (judged === 1'b1) begin
      if (edge_odd) begin
        unknown[KIND]++;
        fault("edge between core edges");
      end else if (edge_seen && (edge_value !== 1'b1)) begin
        unknown[KIND]++;
        fault("unknown gated clock");
      end else if (test_enable !== 1'b0) begin
        unknown[KIND]++;
        fault("test enable not low in a function run");
      end else if (in_reset === 1'b1) begin
        reset_expected[KIND]++;
        if (edge_seen) reset_seen[KIND]++;
        else begin
          missing[KIND]++;
          fault("no edge in reset");
        end
      end else begin
        if (work === 1'b1) begin
          work_expected[KIND]++;
          if (!has_worked) worked[KIND]++;
          has_worked = 1'b1;
        end
        if (edge_seen) work_seen[KIND]++;
        if (edge_seen && (work !== 1'b1)) begin
          extra[KIND]++;
          fault("edge while the unit is idle");
        end else if (!edge_seen && (work === 1'b1)) begin
          missing[KIND]++;
          fault("no edge while the unit works");
        end
      end
    end
    edge_seen = 1'b0;
    edge_odd  = 1'b0;
  end

endmodule

// -----------------------------------------------------------------------------
// Census
// -----------------------------------------------------------------------------

// Bound into every clock gate of the design, so that a gate with no watch
// fails the run.
module clock_gate_census;

  initial begin
    #1;
    gating_pkg::enrolled[$sformatf("%m")] = 1;
  end

endmodule
