// ============================================================================
// ical_port_regs_south.sv   Sample input and trim output registers
// ============================================================================

module ical_port_regs_south (
  input  logic        clk,
  input  logic        rst_n,

  // Pins
  input  logic [95:0] adc_data,
  input  logic        adc_valid,
  output logic [47:0] trim_code,
  output logic        trim_stb,

  // Core side
  output logic [95:0] smp_x,
  output logic        smp_valid,
  input  logic [47:0] trim_code_in,
  input  logic        trim_stb_in
);

  // Trim codes reset to mid-scale, the code of a cleared accumulator
  localparam logic [47:0] TRIM_RESET = {8{6'd32}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_x <= '0;
      smp_valid <= 1'b0;
      trim_code <= TRIM_RESET;
      trim_stb <= 1'b0;
    end else begin
      smp_x <= adc_data;
      smp_valid <= adc_valid;
      trim_code <= trim_code_in;
      trim_stb <= trim_stb_in;
    end
  end

endmodule
