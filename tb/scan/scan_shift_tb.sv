// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 4
);

  localparam int PATTERN = 64;
  localparam int LIMIT   = 4096;

  logic              clk      = 1'b0;
  logic              rst_n    = 1'b1;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock of 10 ns, as in shift mode
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // A hash of chain and cycle, so that no chain sees a periodic pattern and
  // a chain of the wrong length cannot match by chance.
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (chain << 20) ^ cycle;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    state = state * 32'h2c1b_3c6d;
    return state[23];
  endfunction

  // ---------------------------------------------------------------------------
  // Expected lengths
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int    handle;
    int    index;
    int    value;
    int    count;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift_tb: +chains=FILE is missing");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "scan_shift_tb: cannot open %s", path);
    foreach (length[chain]) length[chain] = 0;
    count = 0;
    while ($fscanf(handle, "%d %d\n", index, value) == 2) begin
      if (index < 0 || index >= CHAINS || value < 1 || value > LIMIT - PATTERN)
        $fatal(1, "scan_shift_tb: bad line %0d %0d in %s", index, value, path);
      length[index] = value;
      count++;
    end
    if (!$feof(handle)) $fatal(1, "scan_shift_tb: %s has a line that is not two numbers", path);
    $fclose(handle);
    if (count != CHAINS) $fatal(1, "scan_shift_tb: %s lists %0d chains, not %0d", path, count, CHAINS);
    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // After the rising edge of cycle c the last flop of a chain of L flops
  // holds the bit shifted in at cycle c - L + 1. Every SDFH passes its
  // input on through QN, so the chain inverts when L is odd.
  logic seen [CHAINS][LIMIT];

  initial begin
    int cycles;
    int failures;
    int measured;
    bit match;
    bit inverted;

    #1;
    cycles = longest + PATTERN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, cycle);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Length and polarity at which the output follows the input
      measured = 0;
      for (int candidate = 1; candidate <= cycles - PATTERN && measured == 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && measured == 0; polarity++) begin
          match = 1'b1;
          for (int cycle = candidate - 1; cycle < cycles && match; cycle++)
            match = (seen[chain][cycle] === (pattern_bit(chain, cycle - candidate + 1) ^ polarity[0]));
          if (match) begin
            measured = candidate;
            inverted = polarity[0];
          end
        end
      end

      if (measured == length[chain] && inverted == length[chain][0]) begin
        $display("scan_shift_tb: chain %0d length %0d %s PASS", chain, measured,
                 inverted ? "inverted" : "true");
      end else begin
        failures++;
        if (measured == 0)
          $display("scan_shift_tb: chain %0d expected %0d flops, the pattern never comes out FAIL",
                   chain, length[chain]);
        else
          $display("scan_shift_tb: chain %0d expected %0d flops, measured %0d %s FAIL",
                   chain, length[chain], measured, inverted ? "inverted" : "true");
      end
    end

    if (failures) $error("scan_shift_tb: %0d of %0d chains FAIL", failures, CHAINS);
    else          $display("scan_shift_tb: all %0d chains PASS", CHAINS);
    $finish;
  end

endmodule
