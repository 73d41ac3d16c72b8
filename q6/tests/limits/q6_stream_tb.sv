// -----------------------------------------------------------------------------
// q6_stream_tb.sv : DMA stream rules around the q6 bench
// -----------------------------------------------------------------------------

module q6_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] TAG_K     = 3'd0;
  localparam logic [2:0] TAG_V     = 3'd1;
  localparam logic [2:0] TAG_Q     = 3'd2;
  localparam logic [2:0] TAG_CODES = 3'd3;

  mushroom_attn_tb bench ();

  wire clk = bench.core_clk;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // burst_reach: the largest burst that the case must reach
  // load_after_*: cycles from a ctl_done to the next K or V beat offered
  int burst_limit    = 24;
  int burst_reach    = 0;
  int load_after_min = -1;
  int load_after_max = -1;

  initial begin
    void'($value$plusargs("burst_limit=%d", burst_limit));
    void'($value$plusargs("burst_reach=%d", burst_reach));
    void'($value$plusargs("load_after_min=%d", load_after_min));
    void'($value$plusargs("load_after_max=%d", load_after_max));
  end

  // ---------------------------------------------------------------------------
  // Bursts of taken beats
  // ---------------------------------------------------------------------------

  // A burst is a run of K, V and Q beats between codes beats, once codes
  // have begun.
  int     burst_length   = 0;
  int     codes_run      = 0;
  int     owed_codes     = 0;
  bit     codes_begun    = 1'b0;
  int     largest_burst  = 0;
  int     bursts_largest = 0;
  int     bursts         = 0;
  int     violations     = 0;
  string  first_violation = "";
  longint core_cycle     = 0;

  function automatic void violation(input string text);
    if (violations == 0) first_violation = text;
    violations++;
  endfunction

  function automatic void close_burst();
    bursts++;
    if (burst_length > largest_burst) begin
      largest_burst  = burst_length;
      bursts_largest = 0;
    end
    if (burst_length == largest_burst) bursts_largest++;
    if (burst_length > burst_limit)
      violation($sformatf("burst of %0d beats at core cycle %0d, more than %0d", burst_length, core_cycle,
                          burst_limit));
    owed_codes   = burst_length;
    burst_length = 0;
    codes_run    = 0;
  endfunction

  always @(posedge clk) begin
    core_cycle++;
    if (bench.ld_valid === 1'b1 && bench.ld_ready === 1'b1) begin
      if (bench.ld_tag == TAG_CODES) begin
        if (burst_length > 0) close_burst();
        codes_begun = 1'b1;
        codes_run++;
      end else if (codes_begun && bench.ld_tag inside {TAG_K, TAG_V, TAG_Q}) begin
        if (burst_length == 0 && owed_codes > codes_run)
          violation($sformatf("%0d codes beats after a burst of %0d at core cycle %0d", codes_run, owed_codes,
                              core_cycle));
        if (burst_length == 0) owed_codes = 0;
        burst_length++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host start after each ctl_done
  // ---------------------------------------------------------------------------

  longint done_cycle    = -1;
  int     starts_seen   = 0;
  int     start_least   = 1 << 30;
  int     start_most    = -1;

  always @(posedge clk) begin
    if (bench.ctl_done === 1'b1) done_cycle = core_cycle;
    if (done_cycle >= 0 && bench.ld_valid === 1'b1 && bench.ld_tag inside {TAG_K, TAG_V}) begin
      int after;
      after = int'(core_cycle - done_cycle);
      $display("q6_stream_tb: next tile's load offered %0d cycles after a ctl_done", after);
      starts_seen++;
      if (after < start_least) start_least = after;
      if (after > start_most) start_most = after;
      if (load_after_min >= 0 && after < load_after_min)
        violation($sformatf("load offered %0d cycles after a ctl_done, sooner than %0d", after, load_after_min));
      if (load_after_max >= 0 && after > load_after_max)
        violation($sformatf("load offered %0d cycles after a ctl_done, later than %0d", after, load_after_max));
      done_cycle = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // The bench prints its own verdict first. A failure here comes after it,
  // so the run's last line is never BENCH PASS.
  final begin
    $display("q6_stream_tb: %0d bursts, the largest %0d beats (%0d of them), %0d loads after a ctl_done (%0d to %0d cycles)",
             bursts, largest_burst, bursts_largest, starts_seen, starts_seen > 0 ? start_least : 0,
             starts_seen > 0 ? start_most : 0);
    if (burst_reach > 0 && largest_burst != burst_reach)
      violation($sformatf("largest burst %0d beats, the case must reach %0d", largest_burst, burst_reach));
    if ((load_after_min >= 0 || load_after_max >= 0) && starts_seen == 0)
      violation("no load after a ctl_done to time");
    if (violations > 0) begin
      $display("BENCH FAIL stream rule: %s (%0d in all)", first_violation, violations);
      $error("stream rule broken");
    end
  end

endmodule
