// ============================================================================
// ical_port_regs_north.sv   Corrected sample output registers
// ============================================================================

module ical_port_regs_north (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] cor_y,
  input  logic         cor_valid_in,
  output logic [127:0] cor_data,
  output logic         cor_valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_data <= '0;
      cor_valid <= 1'b0;
    end else begin
      cor_data <= cor_y;
      cor_valid <= cor_valid_in;
    end
  end

endmodule
