// ============================================================================
// ical_feeder.sv   Snapshot capture and replay for one lane
// ============================================================================

module ical_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Sequencer
  input  logic        seq_step_en,
  input  logic        capture_write,
  input  logic        capture_first,
  input  logic        replay_start,
  input  logic        word_read,
  input  logic        word_load,

  // Snapshot read
  input  logic        host_read,
  input  logic [7:0]  host_addr,
  output logic [63:0] host_data,

  // Tile
  input  logic [63:0] snap_wdata,
  output logic [63:0] snap_rdata
);

  logic        write_en;
  logic        write_first;
  logic        replay_load;
  logic [7:0]  address_q;
  logic        read_step;
  logic        load_step;
  logic        sram_ce;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;

  // Word n + 1 is read in the step of phase R - 2 of word n and loaded in
  // the step of phase R - 1, so the word register changes only between
  // the last step of one word and the first of the next.
  assign read_step = seq_step_en && word_read;
  assign load_step = seq_step_en && word_load;

  // --------------------------------------------------------------------------
  // Local controls
  // --------------------------------------------------------------------------

  // The last stage of the capture write delay sits here, beside the memory.
  // Slot 1 of a replay always follows slot 0, so its load is timed here too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_first <= 1'b0;
      replay_load <= 1'b0;
    end else begin
      write_en <= capture_write;
      write_first <= capture_first;
      replay_load <= replay_start;
    end
  end

  // --------------------------------------------------------------------------
  // Address counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= '0;
    end else if (write_en) begin
      address_q <= write_first ? 8'd1 : address_q + 1'b1;
    end else if (replay_start) begin
      address_q <= 8'd1;
    end else if (read_step) begin
      address_q <= address_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  assign sram_ce = write_en || replay_start || read_step || host_read;

  // Bits 3:0 of x16 and bit 31 of x2 are zero in every word, and the tile
  // drives them from tie cells that its timing view cannot time. The zeros
  // are written from here, so that no memory input hangs on an untimed pin.
  logic [63:0] write_word;

  assign write_word = {snap_wdata[63:32], 1'b0, snap_wdata[30:4], 4'b0000};

  always_comb begin
    if (host_read) begin
      sram_addr = host_addr;
    end else if ((write_en && write_first) || replay_start) begin
      sram_addr = '0;
    end else begin
      sram_addr = address_q;
    end
  end

  ical_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_en),
    .addr  (sram_addr),
    .wdata (write_word),
    .rdata (sram_rdata)
  );

  assign host_data = sram_rdata;

  // --------------------------------------------------------------------------
  // Replayed word
  // --------------------------------------------------------------------------

  // The memory output is unknown in any cycle after one without a read, so
  // the word is held here for all the steps that use it.
  logic word_enable;
  logic word_clk;

  assign word_enable = load_step || replay_load || !rst_n;

  ical_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      snap_rdata <= '0;
    end else begin
      snap_rdata <= sram_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------

  // Each check starts eight cycles after its reset, because a register that
  // the first reset has not yet reached holds an arbitrary value.
  a_one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 8) |-> $onehot0({write_en, replay_start, read_step, host_read}));

  a_zero_bits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n, 8) && write_en) |-> (snap_wdata[31] == 1'b0 && snap_wdata[3:0] == 4'b0000));

endmodule
