// -----------------------------------------------------------------------------
// q6_gate_watch.sv : edge checker bound into each q6 tile clock gate
// -----------------------------------------------------------------------------

package q6_gating_pkg;

  localparam int ROWS   = 6;
  localparam int STAGES = 11;

  // ---------------------------------------------------------------------------
  // Gate kinds
  // ---------------------------------------------------------------------------

  typedef enum int {
    PRODUCT,
    ALIGNED,
    SCORE,
    DELAY,
    DELAY_RING,
    CAPTURE,
    TERM,
    ACCUMULATE,
    SHADOW,
    QUERY_SET,
    READOUT,
    KINDS
  } kind_t;

  function automatic string kind_name(input int kind);
    case (kind)
      PRODUCT:    return "T1 products";
      ALIGNED:    return "T2 aligned";
      SCORE:      return "T3 score";
      DELAY:      return "V delay";
      DELAY_RING: return "V ring";
      CAPTURE:    return "T11 capture";
      TERM:       return "T12 terms";
      ACCUMULATE: return "T13 accum";
      SHADOW:     return "shadows";
      QUERY_SET:  return "Q sets";
      READOUT:    return "readout";
      default:    return "unknown";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Unit activity, set by the bench at each rising core edge
  // ---------------------------------------------------------------------------

  // key_work[d] is set d edges after a valid key at the tile pins.
  bit                 judged      = 1'b0;
  bit                 in_reset    = 1'b0;
  bit [STAGES+2:1]    key_work    = '0;
  bit [1:0][ROWS-1:0] set_work    = '0;
  bit                 shadow_work = 1'b0;
  bit                 read_work   = 1'b0;
  int                 ring_slot   = 0;

  // ---------------------------------------------------------------------------
  // Tallies
  // ---------------------------------------------------------------------------

  int     gates          [KINDS];
  int     worked         [KINDS];
  longint reset_expected [KINDS];
  longint reset_seen     [KINDS];
  longint work_expected  [KINDS];
  longint work_seen      [KINDS];
  longint extra          [KINDS];
  longint missing        [KINDS];
  longint other          [KINDS];
  int     failed_gates   [KINDS];

  int     enrolled [string];
  int     unknown_gates = 0;
  int     messages      = 0;

  localparam int MESSAGE_LIMIT = 40;

  function automatic void report(input string text);
    if (messages < MESSAGE_LIMIT) $display("q6_gating: FAIL %s", text);
    messages++;
  endfunction

  // Work of one gate at the present edge
  function automatic bit due(input int kind, input int row, input int index);
    case (kind)
      PRODUCT:    return key_work[1];
      ALIGNED:    return key_work[2];
      SCORE:      return key_work[3];
      DELAY:      return key_work[index];
      DELAY_RING: return key_work[1] && ring_slot == index;
      CAPTURE:    return key_work[STAGES];
      TERM:       return key_work[STAGES+1];
      ACCUMULATE: return key_work[STAGES+2];
      SHADOW:     return shadow_work;
      QUERY_SET:  return set_work[index][row];
      READOUT:    return read_work;
      default:    return 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Gate names
  // ---------------------------------------------------------------------------

  // A name is the part below dut, from the RTL's hierarchy or from the flat
  // names of a netlist. The V delay has either 11 stages or a ring of 11
  // entries.
  function automatic string plain(input string text);
    string result = "";
    for (int at = 0; at < text.len(); at++)
      if (!(text[at] inside {"\\", " "})) result = {result, string'(text[at])};
    return result;
  endfunction

  function automatic bit take_number(input string text, inout int at, output int value);
    value = 0;
    if (at >= text.len() || !(text[at] inside {["0":"9"]})) return 1'b0;
    while (at < text.len() && text[at] inside {["0":"9"]}) begin
      value = 10 * value + (text[at] - "0");
      at++;
    end
    return 1'b1;
  endfunction

  function automatic bit take_text(input string text, inout int at, input string expected);
    if (at + expected.len() > text.len()) return 1'b0;
    if (text.substr(at, at + expected.len() - 1) != expected) return 1'b0;
    at += expected.len();
    return 1'b1;
  endfunction

  // kind, row and stage, entry or set of a known gate
  function automatic bit classify(input string gate, output int kind, output int row, output int index);
    int at;
    int value;
    string rest;
    kind  = KINDS;
    row   = 0;
    index = 0;
    at    = 0;
    if (gate == "u_read_gate") begin
      kind = READOUT;
      return 1'b1;
    end
    if (take_text(gate, at, "u_delay.g_stage[")) begin
      if (!take_number(gate, at, value) || !take_text(gate, at, "].u_gate") || at != gate.len()) return 1'b0;
      if (value < 1 || value > STAGES) return 1'b0;
      kind  = DELAY;
      index = value;
      return 1'b1;
    end
    if (take_text(gate, at, "u_delay.g_entry[")) begin
      if (!take_number(gate, at, value) || !take_text(gate, at, "].u_gate") || at != gate.len()) return 1'b0;
      if (value >= STAGES) return 1'b0;
      kind  = DELAY_RING;
      index = value;
      return 1'b1;
    end
    if (take_text(gate, at, "u_qstore.g_row[")) begin
      if (!take_number(gate, at, value) || value >= ROWS || !take_text(gate, at, "].u_set")) return 1'b0;
      row = value;
      if (!take_number(gate, at, value) || value > 1 || !take_text(gate, at, "_gate") || at != gate.len())
        return 1'b0;
      kind  = QUERY_SET;
      index = value;
      return 1'b1;
    end
    if (!take_text(gate, at, "g_row[") || !take_number(gate, at, value) || value >= ROWS) return 1'b0;
    row  = value;
    rest = gate.substr(at, gate.len() - 1);
    case (rest)
      "].u_score.u_product_gate": kind = PRODUCT;
      "].u_score.u_aligned_gate": kind = ALIGNED;
      "].u_score.u_score_gate":   kind = SCORE;
      "].u_accum.u_capture_gate": kind = CAPTURE;
      "].u_accum.u_term_gate":    kind = TERM;
      "].u_accum.u_acc_gate":     kind = ACCUMULATE;
      "].u_accum.u_shadow_gate":  kind = SHADOW;
      default:                    return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // gates of a tile of ROWS rows
  function automatic int expected_gates();
    return ROWS * 9 + STAGES + 1;
  endfunction

endpackage

// -----------------------------------------------------------------------------
// Watch
// -----------------------------------------------------------------------------

// Bound into the kit's clock gate cell. At each falling core edge the gated
// clock must have given an edge exactly when the tile was in reset or the
// unit had work at the rising edge before.
module q6_gate_watch (
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);

  import q6_gating_pkg::*;

  string  gate;
  int     kind = KINDS;
  int     row;
  int     index;
  bit     known      = 1'b0;
  bit     edge_seen  = 1'b0;
  bit     edge_odd   = 1'b0;
  bit     failed     = 1'b0;
  bit     has_worked = 1'b0;
  longint core_edges = 0;

  initial begin
    string path;
    int    from;
    int    to;
    int    split;
    path = plain($sformatf("%m"));
    from = -1;
    to   = -1;
    for (int at = 0; at + 5 <= path.len(); at++)
      if (from < 0 && path.substr(at, at + 4) == ".dut.") from = at + 5;
    for (int at = from; from >= 0 && at + 8 <= path.len(); at++)
      if (to < 0 && path.substr(at, at + 7) == ".u_watch") to = at;
    // gate name without the cell
    split = -1;
    for (int at = from; at < to; at++) if (path[at] == ".") split = at;
    gate = (from < 0 || split < 0) ? path : path.substr(from, split - 1);
    #1;
    known = split > 0 && classify(gate, kind, row, index);
    if (!known) begin
      unknown_gates++;
      report($sformatf("%s: clock gate without a rule", path));
    end else begin
      gates[kind]++;
      enrolled[gate]++;
    end
  end

  always @(posedge clk) core_edges++;

  // glitch check
  always @(posedge gated_clk) begin
    if (clk !== 1'b1) edge_odd = 1'b1;
    else edge_seen = 1'b1;
  end

  function automatic void fault(input string what);
    if (!failed) begin
      failed_gates[kind]++;
      report($sformatf("%s: %s at core edge %0d", gate, what, core_edges));
    end
    failed = 1'b1;
  endfunction

  always @(negedge clk) begin
    bit work;
    if (known && judged) begin
      work = due(kind, row, index);
      if (edge_odd) begin
        other[kind]++;
        fault("edge between core edges");
      end else if (test_enable !== 1'b0) begin
        other[kind]++;
        fault("test enable not low in a function run");
      end else if (in_reset) begin
        reset_expected[kind]++;
        if (edge_seen) reset_seen[kind]++;
        else begin
          missing[kind]++;
          fault("no edge in reset");
        end
      end else begin
        if (work) begin
          work_expected[kind]++;
          if (!has_worked) worked[kind]++;
          has_worked = 1'b1;
        end
        if (edge_seen) work_seen[kind]++;
        if (edge_seen && !work) begin
          extra[kind]++;
          fault("edge while the unit is idle");
        end else if (!edge_seen && work) begin
          missing[kind]++;
          fault("no edge while the unit works");
        end
      end
    end
    edge_seen = 1'b0;
    edge_odd  = 1'b0;
  end

endmodule
