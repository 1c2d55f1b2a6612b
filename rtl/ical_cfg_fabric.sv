// ============================================================================
// ical_cfg_fabric.sv   Packet parser and response former, fab_clk
// ============================================================================

module ical_cfg_fabric (
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        freeze,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        cmd_put,
  output logic [32:0] cmd_data,
  input  logic        cmd_full,

  output logic        rsp_get,
  input  logic [32:0] rsp_data,
  input  logic        rsp_empty
);

  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ = 2'b10;
  localparam logic [1:0]  ERROR_CODE = 2'b11;
  localparam logic [3:0]  MOST_READS = 4'd15;

  typedef enum logic [1:0] {
    HEADER,
    WRITE_DATA,
    DISCARD
  } parse_t;

  parse_t      state;
  logic [7:0]  remaining;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;
  logic [3:0]  lost;
  logic [1:0]  opcode;
  logic        accept;
  logic        read_push;
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;
  logic        out_free;
  logic        load_error;
  logic        load_pad;
  logic        load_end;
  logic        in_response;
  logic        response_full;
  logic [7:0]  response_count;
  logic [8:0]  words_sent;
  logic [7:0]  words_valid;
  logic [7:0]  error_count;

  // Input handshake
  assign s_axis_tready = !freeze
                       & ((state == DISCARD)
                          | (!cmd_full & !((state == HEADER) & (outstanding == MOST_READS))));
  assign accept = s_axis_tvalid & s_axis_tready;
  assign opcode = s_axis_tdata[31:30];

  // Command words
  assign cmd_data = {state == HEADER, s_axis_tdata};
  assign cmd_put = accept
                 & (((state == HEADER) & ((opcode == OP_WRITE) | (opcode == OP_READ)))
                    | (state == WRITE_DATA));
  assign read_push = accept & (state == HEADER) & (opcode == OP_READ);

  // Packet state
  // A compute-side reset cuts the packet in progress, so the state moves to
  // DISCARD and keeps the packet boundary. Only the fabric reset returns it to
  // HEADER outside a tlast.
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else if (accept) begin
      case (state)
        HEADER: begin
          if (s_axis_tlast) begin
            state <= HEADER;
          end else if (opcode == OP_WRITE) begin
            state <= WRITE_DATA;
          end else begin
            state <= DISCARD;
          end
        end
        WRITE_DATA: begin
          if (s_axis_tlast) begin
            state <= HEADER;
          end else if (remaining == 8'd0) begin
            state <= DISCARD;
          end
        end
        default: begin
          if (s_axis_tlast) begin
            state <= HEADER;
          end
        end
      endcase
    end else if (freeze & (state == WRITE_DATA)) begin
      state <= DISCARD;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (accept) begin
      if (state == HEADER) begin
        remaining <= s_axis_tdata[23:16];
      end else begin
        remaining <= remaining - 8'd1;
      end
    end
  end

  // Output register
  // A response cut by a crossing reset is completed with zero words to its
  // full count and closed by an error beat holding the number of real words.
  // It is then one beat longer than a complete response, so no data value can
  // be mistaken for the error beat.
  assign out_free = !out_valid | m_axis_tready;
  assign response_full = (words_sent == ({1'b0, response_count} + 9'd1));
  assign load_error = out_free & (lost != 4'd0);
  assign load_pad = load_error & in_response & !response_full;
  assign load_end = load_error & !load_pad;
  assign rsp_get = out_free & (lost == 4'd0) & !freeze & !rsp_empty;
  assign error_count = in_response ? words_valid : 8'd0;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_error | rsp_get | (out_valid & !m_axis_tready);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_data <= 32'd0;
    end else if (load_pad) begin
      out_last <= 1'b0;
      out_data <= 32'd0;
    end else if (load_end) begin
      out_last <= 1'b1;
      out_data <= {ERROR_CODE, 6'd0, error_count, 16'd0};
    end else if (rsp_get) begin
      out_last <= rsp_data[32];
      out_data <= rsp_data[31:0];
    end
  end

  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tdata = out_data;
  assign m_axis_tlast = out_last;

  // Response position
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      in_response <= 1'b0;
    end else if (rsp_get) begin
      in_response <= !rsp_data[32];
    end else if (load_end) begin
      in_response <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (rsp_get & !in_response) begin
      response_count <= rsp_data[23:16];
      words_sent <= 9'd0;
    end else if ((rsp_get & in_response) | load_pad) begin
      words_sent <= words_sent + 9'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (freeze & in_response & (lost == 4'd0)) begin
      words_valid <= words_sent[7:0];
    end
  end

  // Read accounting
  // Every read counts as outstanding from its header until its last beat is
  // loaded. While the crossing is held, all outstanding reads are lost, and each
  // is answered ahead of any later response.
  assign outstanding_next = outstanding
                          + {3'd0, read_push}
                          - {3'd0, load_end}
                          - {3'd0, rsp_get & rsp_data[32]};

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      lost <= 4'd0;
    end else begin
      outstanding <= outstanding_next;
      if (freeze) begin
        lost <= outstanding_next;
      end else begin
        lost <= lost - {3'd0, load_end};
      end
    end
  end

endmodule
