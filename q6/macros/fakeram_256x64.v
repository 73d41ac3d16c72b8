// -----------------------------------------------------------------------------
// fakeram_256x64.v : SRAM macro model, read before write
// -----------------------------------------------------------------------------

// Access counts of every instance, read by the testbench
package fakeram_256x64_counts;
  string       instance_name [$];
  int unsigned edges  [$];
  int unsigned reads  [$];
  int unsigned writes [$];

  function automatic int enroll(string name);
    instance_name.push_back(name);
    edges.push_back(0);
    reads.push_back(0);
    writes.push_back(0);
    return instance_name.size() - 1;
  endfunction
endpackage

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]   rd_out;
  input      [7:0]    addr_in;
  input               we_in;
  input      [63:0]   wd_in;
  input               clk;
  input               ce_in;

  reg [63:0]  mem [0:255];

  // Read returns the old word when the same address is written
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // Access counts
  int slot;

  initial slot = fakeram_256x64_counts::enroll($sformatf("%m"));

  always @(posedge clk) begin
    fakeram_256x64_counts::edges[slot]++;
    if (ce_in && we_in) fakeram_256x64_counts::writes[slot]++;
    if (ce_in && !we_in) fakeram_256x64_counts::reads[slot]++;
  end

endmodule
