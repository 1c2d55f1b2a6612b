// ============================================================================
// ical_cfg_exec.sv   Configuration command executor, compute domain
// ============================================================================

module ical_cfg_exec (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           freeze,

  output logic           cmd_get,
  input  logic [32:0]    cmd_data,
  input  logic           cmd_empty,

  output logic           rsp_put,
  output logic [32:0]    rsp_data,
  input  logic           rsp_full,

  output logic           reg_write,
  output logic           status_read,
  output logic [3:0]     reg_index,
  output logic [31:0]    reg_wdata,
  input  logic [31:0]    reg_rdata,
  input  logic [23:0]    step_shift,

  output logic [7:0]     cfg_we,
  output logic [2:0]     cfg_addr,
  output logic [17:0]    cfg_wdata,
  input  logic [8*18-1:0] cfg_rdata,

  output logic           trim_stage_we,
  output logic [2:0]     trim_stage_lane,
  output logic [11:0]    trim_stage_data,
  input  logic [8*12-1:0] trim_acc,

  output logic           snap_req,
  output logic [2:0]     snap_lane,
  output logic [7:0]     snap_addr,
  input  logic           snap_grant,
  input  logic [63:0]    snap_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ_ADDRESS,
    READ_WAIT,
    READ_SELECT,
    PUSH
  } exec_t;

  exec_t       state;
  logic [32:0] entry;
  logic [15:0] address;
  logic [7:0]  remaining;
  logic [31:0] read_data;
  logic        read_last;

  logic        in_local;
  logic        in_coef;
  logic        in_trim;
  logic        in_snap;
  logic [2:0]  coef_lane;
  logic        read_local;
  logic        read_coef;
  logic        read_trim;
  logic        read_snap;
  logic [17:0] lane_value;
  logic [1:0]  snap_delay;
  logic        snap_busy;

  logic [2:0]  bus_index;
  logic [17:0] bus_data;
  logic        broadcast;
  logic [1:0]  broadcast_index;

  logic        snap_done;
  logic        read_done;
  logic        is_header;
  logic        is_read;
  logic        write_word;
  logic [11:0] trim_value;

  // Address regions
  assign in_local = (address[15:4] == 12'h000);
  assign in_coef = (address[15:6] == 10'd0) & (address[5:4] != 2'd0) & (address[5:4] != 2'd3);
  assign in_trim = (address[15:3] == 13'h0006);
  assign in_snap = (address[15:12] == 4'h1);
  assign coef_lane = {address[5], address[3:2]};

  assign is_header = entry[32];
  assign is_read = entry[31:30] == 2'b10;
  assign write_word = (state == DECODE) & !is_header & !freeze;
  assign read_done = (state == READ_SELECT) | snap_done;

  // Command fetch
  assign snap_busy = snap_req | (snap_delay != 2'd0);
  assign cmd_get = (state == IDLE) & !cmd_empty & !freeze & !broadcast & !snap_busy;

  always_ff @(posedge clk) begin
    if (cmd_get) begin
      entry <= cmd_data;
    end
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (freeze) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_get) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_header & is_read) begin
            state <= PUSH;
          end else begin
            state <= IDLE;
          end
        end
        READ_ADDRESS: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (!read_snap) begin
            state <= READ_SELECT;
          end else if (snap_delay[1]) begin
            state <= PUSH;
          end
        end
        READ_SELECT: begin
          state <= PUSH;
        end
        PUSH: begin
          if (!rsp_full) begin
            if (read_last) begin
              state <= IDLE;
            end else begin
              state <= READ_ADDRESS;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address and count
  always_ff @(posedge clk) begin
    if ((state == DECODE) & is_header) begin
      address <= entry[15:0];
      remaining <= entry[23:16];
    end else if (write_word | read_done) begin
      address <= address + 16'd1;
      remaining <= remaining - 8'd1;
    end
  end

  // Response words
  // The response header reuses the request's count and address, with the
  // reserved bits cleared.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      read_data <= {2'b10, 6'd0, entry[23:0]};
      read_last <= 1'b0;
    end else if (snap_done) begin
      read_last <= (remaining == 8'd0);
      if (address[0]) begin
        read_data <= snap_data[63:32];
      end else begin
        read_data <= snap_data[31:0];
      end
    end else if (state == READ_SELECT) begin
      read_last <= (remaining == 8'd0);
      if (read_local) begin
        read_data <= reg_rdata;
      end else if (read_coef | read_trim) begin
        read_data <= {{14{lane_value[17]}}, lane_value};
      end else begin
        read_data <= 32'd0;
      end
    end
  end

  assign trim_value = trim_acc[12*address[2:0] +: 12];
  assign rsp_put = (state == PUSH) & !rsp_full & !freeze;
  assign rsp_data = {read_last, read_data};

  // Read address stage
  always_ff @(posedge clk) begin
    if (state == READ_ADDRESS) begin
      read_local <= in_local;
      read_coef <= in_coef;
      read_trim <= in_trim;
      read_snap <= in_snap;
    end
  end

  // Lane read-back, registered next to the pins
  always_ff @(posedge clk) begin
    if (read_trim) begin
      lane_value <= {{6{trim_value[11]}}, trim_value};
    end else begin
      lane_value <= cfg_rdata[18*coef_lane +: 18];
    end
  end

  // Register file port
  assign reg_write = write_word & in_local;
  assign status_read = (state == READ_SELECT) & read_local & (address[3:0] == 4'h2) & !freeze;
  assign reg_index = address[3:0];
  assign reg_wdata = entry[31:0];

  // Snapshot read
  // The request is held until it is granted, even when the crossing is reset
  // meanwhile, and its data is then dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
      snap_delay <= 2'd0;
    end else begin
      if ((state == READ_ADDRESS) & in_snap & !freeze) begin
        snap_req <= 1'b1;
      end else if (snap_grant) begin
        snap_req <= 1'b0;
      end
      snap_delay <= {snap_delay[0], snap_req & snap_grant};
    end
  end

  // The address register is still while a request is pending, because no
  // command is fetched until the data has arrived.
  assign snap_lane = address[11:9];
  assign snap_addr = address[8:1];
  assign snap_done = (state == READ_WAIT) & read_snap & snap_delay[1];

  // Step shift broadcast
  // A STEP_SHIFT write is sent to every tile as sh_0 to sh_3 at addresses 4
  // to 7 in the four cycles after it. It is not cut by a crossing reset, so that
  // the tiles never disagree with the local copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast <= 1'b0;
      broadcast_index <= 2'd0;
    end else if (reg_write & (address[3:0] == 4'h3)) begin
      broadcast <= 1'b1;
      broadcast_index <= 2'd0;
    end else if (broadcast) begin
      broadcast <= (broadcast_index != 2'd3);
      broadcast_index <= broadcast_index + 2'd1;
    end
  end

  // Tile configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_we <= 8'd0;
    end else if (broadcast) begin
      cfg_we <= 8'hFF;
    end else if (write_word & in_coef) begin
      cfg_we <= 8'd1 << coef_lane;
    end else begin
      cfg_we <= 8'd0;
    end
  end

  // The tile bus and trim staging share their address and data registers,
  // since only one of them is written in any cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_index <= 3'd0;
    end else if (broadcast) begin
      bus_index <= {1'b1, broadcast_index};
      bus_data <= {12'd0, step_shift[6*broadcast_index +: 6]};
    end else if (write_word & in_trim) begin
      bus_index <= address[2:0];
      bus_data <= entry[17:0];
    end else if (write_word & in_coef) begin
      bus_index <= {1'b0, address[1:0]};
      bus_data <= entry[17:0];
    end else if ((state == READ_ADDRESS) & in_coef) begin
      bus_index <= {1'b0, address[1:0]};
    end
  end

  assign cfg_addr = bus_index;
  assign cfg_wdata = bus_data;
  assign trim_stage_lane = bus_index;
  assign trim_stage_data = bus_data[11:0];

  // Trim staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_stage_we <= 1'b0;
    end else begin
      trim_stage_we <= write_word & in_trim;
    end
  end

endmodule
