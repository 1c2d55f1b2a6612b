// ============================================================================
// ical_async_fifo.sv   Asynchronous FIFO with Gray-coded pointers
// ============================================================================

module ical_async_fifo #(
  parameter int WIDTH = 33,
  parameter int ADDR_BITS = 2
) (
  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_put,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_get,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam logic [ADDR_BITS:0] TOP_BITS = (ADDR_BITS + 1)'(3) << (ADDR_BITS - 1);

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic [ADDR_BITS:0] rd_gray_full;

  // Write side
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_put) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_put) begin
      memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Full when the two top Gray bits differ and the rest agree
  assign rd_gray_full = rd_gray_synced ^ TOP_BITS;
  assign wr_full = (wr_gray == rd_gray_full);

  // Read side
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_get) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];
  assign rd_empty = (rd_gray == wr_gray_synced);

  // Pointer synchronizers
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync
    ical_sync u_wr_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_synced[i])
    );

    ical_sync u_rd_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_synced[i])
    );
  end

endmodule
