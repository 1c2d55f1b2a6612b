// ============================================================================
// ical_tracker_store.sv   Twiddle store with registered read
// ============================================================================

module ical_tracker_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        shift,
  input  logic [35:0] data_in,
  input  logic [5:0]  tw_addr,
  output logic [35:0] tw_data
);

  // T_pb depends on b p alone, so only the 22 distinct products are stored.
  // They are shifted in by ascending product, and address 7 (b - 1) + p - 1
  // maps to the entry of its product.
  localparam int ENTRIES = 22;
  localparam int ADDRESSES = 35;
  localparam logic [64*5-1:0] ENTRY_OF = entry_table();

  logic        store_clk;
  logic [35:0] entry [ENTRIES];
  logic [4:0]  selected;
  logic [35:0] read_value;

  ical_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  // Odd entries hold the complement, so that each flip-flop's inverted
  // output drives the next stage directly.
  always_ff @(posedge store_clk) begin
    entry[0] <= data_in;
    for (int k = 1; k < ENTRIES; k++) begin
      entry[k] <= ~entry[k - 1];
    end
  end

  assign selected = ENTRY_OF[5*tw_addr +: 5];

  always_comb begin
    read_value = entry[0];
    for (int k = 1; k < ENTRIES; k++) begin
      if (selected == 5'(k)) begin
        read_value = (k % 2 == 1) ? ~entry[k] : entry[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    tw_data <= read_value;
  end

  function automatic logic [64*5-1:0] entry_table();
    logic [64*5-1:0] table_bits;
    int rank;
    table_bits = '0;
    for (int address = 0; address < ADDRESSES; address++) begin
      rank = 0;
      for (int product = 1; product < ((address / 7) + 1) * ((address % 7) + 1); product++) begin
        if (is_product(product)) begin
          rank++;
        end
      end
      table_bits[5*address +: 5] = 5'(ENTRIES - 1 - rank);
    end
    return table_bits;
  endfunction

  function automatic logic is_product(input int value);
    for (int b = 1; b <= 5; b++) begin
      for (int p = 1; p <= 7; p++) begin
        if (b * p == value) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

endmodule
