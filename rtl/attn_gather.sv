// -----------------------------------------------------------------------------
// attn_gather.sv : codes banks, codes fill and bias replicas
// -----------------------------------------------------------------------------

module attn_gather #(
  parameter int ROWS = 4
) (
  input  logic               core_clk,
  input  logic               core_rst,

  input  logic               launch_valid,
  input  logic               launch_last,
  input  logic [7:0]         launch_addr,
  input  logic               launch_codes_bank,

  input  logic               block_start,
  input  logic               codes_head_valid,
  input  logic [127:0]       codes_head_data,
  output logic               codes_pop,
  input  logic [1:0]         codes_taken_next,
  output logic               codes_ready,
  output logic               codes_ready_next,

  input  logic               bias_write_valid,
  input  logic [7:0]         bias_write_addr,
  input  logic [31:0]        bias_write_data,

  output logic [32*ROWS-1:0] bias_word
);

  // Codes word of one key holds row r in bits 8r+7:8r, which fits 32 bits for
  // ROWS up to 4.
  localparam int CODE_LAG = 3;

  // ---------------------------------------------------------------------------
  // Code read pipeline
  // ---------------------------------------------------------------------------

  // edge s+2: read request, edge s+3: read, edge s+4: code word
  logic        code_read_valid;
  logic        code_read_bank;
  logic [7:0]  code_read_addr;
  logic        code_data_valid;
  logic        code_data_bank;
  logic        code_word_valid;
  logic [31:0] code_word;
  logic [31:0] codes_rdata [2];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      code_read_valid <= 1'b0;
      code_data_valid <= 1'b0;
      code_word_valid <= 1'b0;
    end else begin
      code_read_valid <= launch_valid;
      code_data_valid <= code_read_valid;
      code_word_valid <= code_data_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    code_read_bank <= launch_codes_bank;
    code_read_addr <= launch_addr;
    code_data_bank <= code_read_bank;
  end

  always_ff @(posedge core_clk) begin
    code_word <= codes_rdata[code_data_bank];
  end

  // ---------------------------------------------------------------------------
  // Codes fill
  // ---------------------------------------------------------------------------

  logic [1:0]  bank_full;
  logic [1:0]  bank_full_next;
  logic        fill_bank;
  logic [7:0]  fill_count;
  logic [1:0]  fill_lead;
  logic [1:0]  fill_lead_next;
  logic [7:0]  fill_count_next;
  logic        fill_take;
  logic        fill_done;
  logic        fill_write_valid;
  logic        fill_write_bank;
  logic [7:0]  fill_write_addr;
  logic [31:0] fill_write_data;
  logic        release_bank;

  // A bank is released when the code read of its block's last key is
  // requested, so the first fill write lands one edge after that read.
  assign release_bank = launch_valid && launch_last;
  assign fill_take    = codes_head_valid && !bank_full[fill_bank];
  assign fill_done    = fill_take && (fill_count == 8'd255);
  assign codes_pop    = fill_take && (fill_count[1:0] == 2'd3);

  always_comb begin
    bank_full_next = bank_full;
    if (release_bank) begin
      bank_full_next[launch_codes_bank] = 1'b0;
    end
    if (fill_done) begin
      bank_full_next[fill_bank] = 1'b1;
    end
  end

  assign fill_count_next = fill_count + {7'd0, fill_take};
  // fill_lead is the number of filled blocks not yet started, plus one: a
  // block can start up to CODE_LAG words before its fill is done.
  assign fill_lead_next  = fill_lead + {1'b0, fill_done} - {1'b0, block_start};

  // Start condition of the next block: its codes are all in a bank, or at most
  // CODE_LAG words are still to be issued and all of them sit in the staging
  // FIFO. The fill issues them on the next cycles without a gap, so they are
  // written before the block's first code read.
  function automatic logic ready_of(input logic [1:0] lead, input logic [1:0] taken_blocks,
                                    input logic [7:0] count);
    return (lead >= 2'd2) ||
           ((lead == 2'd1) && (taken_blocks != 2'd0) && (count >= 8'(256 - CODE_LAG)));
  endfunction

  assign codes_ready_next = ready_of(fill_lead_next, codes_taken_next, fill_count_next);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_full        <= 2'b00;
      fill_bank        <= 1'b0;
      fill_count       <= 8'd0;
      fill_lead        <= 2'd1;
      fill_write_valid <= 1'b0;
      codes_ready      <= 1'b0;
    end else begin
      bank_full        <= bank_full_next;
      fill_count       <= fill_count_next;
      fill_lead        <= fill_lead_next;
      fill_write_valid <= fill_take;
      codes_ready      <= codes_ready_next;
      if (fill_done) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    fill_write_bank <= fill_bank;
    fill_write_addr <= fill_count;
    fill_write_data <= codes_head_data[32*fill_count[1:0] +: 32];
  end

  // A random power-up state is not judged: the checks start with the first
  // reset held for two cycles. The flags have start values and feed only
  // assertions, so synthesis drops them.
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_held <= core_rst;
    if (core_rst && reset_held) begin
      reset_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Codes banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_codes
    logic       fill_here;
    logic       read_here;
    logic [7:0] address;

    assign fill_here = fill_write_valid && (fill_write_bank == 1'(bank));
    assign read_here = code_read_valid && (code_read_bank == 1'(bank));
    assign address   = fill_here ? fill_write_addr : code_read_addr;

    attn_sram_256x32 u_sram (
      .clk   (core_clk),
      .ce    (fill_here || read_here),
      .we    (fill_here),
      .addr  (address),
      .wdata (fill_write_data),
      .rdata (codes_rdata[bank])
    );


    // a code read never meets a fill write on the same bank
    assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0)) !(fill_here && read_here));
  end

  // ---------------------------------------------------------------------------
  // Bias replicas
  // ---------------------------------------------------------------------------

  logic [31:0] bias_rdata [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_bias
    logic [7:0] address;

    assign address = bias_write_valid ? bias_write_addr : code_word[8*row +: 8];

    attn_sram_256x32 u_sram (
      .clk   (core_clk),
      .ce    (bias_write_valid || code_word_valid),
      .we    (bias_write_valid),
      .addr  (address),
      .wdata (bias_write_data),
      .rdata (bias_rdata[row])
    );
  end

  // edge s+6: bias words, summed with the partial scores at T5
  always_ff @(posedge core_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      bias_word[32*row +: 32] <= bias_rdata[row];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------


  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !(bias_write_valid && code_word_valid));
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !block_start || (fill_lead != 2'd0));
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !code_read_valid || !(fill_write_valid && (fill_write_bank == code_read_bank)));

endmodule
