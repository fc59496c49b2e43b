module psb_ahb (
  input             clk,
  input             rst,

  input             hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [11:0] haddr,
  input      [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input             hwrite,
  input      [2:0]  hsize,
  input      [31:0] hwdata,
  input             hready,
  output reg [31:0] hrdata,
  output reg        hreadyout,
  output reg        hresp,

  output reg [15:0] init_credit,
  output reg [7:0]  suspect_th,
  output reg [7:0]  drain_th,
  output reg [4:0]  window_log2,
  output reg [1:0]  ecn_shift,
  output reg [19:0] quiesce,
  output            cfg_write,

  output            cmd_start,
  output            cmd_record,
  output            cmd_op,
  output     [2:0]  cmd_plane,
  output     [8:0]  cmd_conn,
  output     [31:0] cmd_wdata,
  input             cmd_busy,
  input             cmd_read_done,
  input      [31:0] cmd_rdata,

  input      [23:0] plane_state,
  input             core_ready,
  input             quiescing
);

  // word addresses
  localparam [9:0] ADDR_ID           = 10'h000;
  localparam [9:0] ADDR_INIT_CREDIT  = 10'h001;
  localparam [9:0] ADDR_HEALTH_CFG   = 10'h002;
  localparam [9:0] ADDR_COST_CFG     = 10'h003;
  localparam [9:0] ADDR_QUIESCE      = 10'h004;
  localparam [9:0] ADDR_PLANE_CMD    = 10'h008;
  localparam [9:0] ADDR_PLANE_STATUS = 10'h009;
  localparam [9:0] ADDR_CORE_STATUS  = 10'h00A;
  localparam [9:0] ADDR_RECORD_ADDR  = 10'h00C;
  localparam [9:0] ADDR_RECORD_DATA  = 10'h00D;
  localparam [9:0] ADDR_RECORD_CMD   = 10'h00E;

  localparam [31:0] ID_VALUE = 32'h50534201;

  reg  [2:0]  record_plane;
  reg  [8:0]  record_conn;
  reg  [31:0] record_data;
  reg         data_write;
  reg  [9:0]  data_addr;
  reg  [31:0] read_data;
  reg         held_valid;
  reg  [2:0]  held_age;
  reg  [9:0]  held_addr;
  reg         held_write;
  reg  [2:0]  held_size;

  // address phase decode
  wire       address_phase = hsel & htrans[1] & hready;
  wire       access = held_valid | address_phase;
  wire [9:0] address = held_valid ? held_addr : haddr[11:2];
  wire       access_write = held_valid ? held_write : hwrite;
  wire [2:0] access_size = held_valid ? held_size : hsize;
  wire       command_register = (address == ADDR_PLANE_CMD) | (address == ADDR_RECORD_CMD);
  wire       core_register = command_register | (address == ADDR_PLANE_STATUS);
  wire       core_open = core_ready | quiescing;
  wire       bad_access = (access_size != 3'd2) | (core_register & ~core_open);

  // data phase of a write
  wire write_now = data_write & hreadyout & ~hresp;
  wire plane_cmd_code = (hwdata[9:8] == 2'd1) | (hwdata[9:8] == 2'd2);
  wire record_cmd_code = (hwdata[1:0] == 2'd1) | (hwdata[1:0] == 2'd2);
  wire plane_cmd_now = write_now & (data_addr == ADDR_PLANE_CMD) & plane_cmd_code;
  wire record_cmd_now = write_now & (data_addr == ADDR_RECORD_CMD) & record_cmd_code;

  assign cmd_start = plane_cmd_now | record_cmd_now;
  assign cmd_record = record_cmd_now;
  assign cmd_op = record_cmd_now ? hwdata[1] : hwdata[9];
  assign cmd_plane = record_cmd_now ? record_plane : hwdata[2:0];
  assign cmd_conn = record_conn;
  assign cmd_wdata = record_data;

  assign cfg_write = write_now & (data_addr >= ADDR_INIT_CREDIT) & (data_addr <= ADDR_QUIESCE);

  always @(*) begin
    case (address)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_INIT_CREDIT:  read_data = {16'd0, init_credit};
      ADDR_HEALTH_CFG:   read_data = {11'd0, window_log2, drain_th, suspect_th};
      ADDR_COST_CFG:     read_data = {30'd0, ecn_shift};
      ADDR_QUIESCE:      read_data = {12'd0, quiesce};
      ADDR_PLANE_STATUS: read_data = {1'b0, plane_state[23:21], 1'b0, plane_state[20:18],
                                      1'b0, plane_state[17:15], 1'b0, plane_state[14:12],
                                      1'b0, plane_state[11:9], 1'b0, plane_state[8:6],
                                      1'b0, plane_state[5:3], 1'b0, plane_state[2:0]};
      ADDR_CORE_STATUS:  read_data = {29'd0, cmd_busy, quiescing, core_ready};
      ADDR_RECORD_ADDR:  read_data = {17'd0, record_plane, 3'd0, record_conn};
      ADDR_RECORD_DATA:  read_data = record_data;
      default:           read_data = 32'd0;
    endcase
  end

  // bus response
  always @(posedge clk) begin
    if (rst) begin
      hresp <= 1'b0;
      hrdata <= 32'd0;
      data_write <= 1'b0;
      // a transfer that starts after the pin is released but before the synchronized reset ends
      // is held with wait states and served when the reset ends; a hold older than the
      // synchronizer can produce is dropped, which also clears one left by power-up
      // the age is a thermometer code that fills with ones on every cycle without a new hold,
      // so it is known three cycles into any reset whatever its power-up value
      if (address_phase) begin
        held_valid <= 1'b1;
        held_age <= 3'b000;
        held_addr <= haddr[11:2];
        held_write <= hwrite;
        held_size <= hsize;
        hreadyout <= 1'b0;
      end else begin
        held_age <= {held_age[1:0], 1'b1};
        if (held_valid && !held_age[2]) begin
          hreadyout <= 1'b0;
        end else begin
          held_valid <= 1'b0;
          hreadyout <= 1'b1;
        end
      end
    end else if (!hreadyout && hresp) begin
      hreadyout <= 1'b1;
    end else if (!hreadyout && !held_valid) begin
      hreadyout <= ~cmd_busy;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      data_write <= 1'b0;
      held_valid <= 1'b0;
      if (access) begin
        data_addr <= address;
        if (bad_access) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (access_write) begin
          data_write <= 1'b1;
          // a command write waits while the previous one, or the one completing now, is in the core
          hreadyout <= ~(command_register & (cmd_busy | cmd_start));
        end else begin
          hrdata <= read_data;
        end
      end
    end
  end

  // configuration registers
  always @(posedge clk) begin
    if (rst) begin
      init_credit <= 16'h0100;
      suspect_th <= 8'h04;
      drain_th <= 8'h10;
      window_log2 <= 5'h0C;
      ecn_shift <= 2'd2;
      quiesce <= 20'h01000;
    end else if (write_now) begin
      case (data_addr)
        ADDR_INIT_CREDIT: begin
          init_credit <= hwdata[15:0];
        end
        ADDR_HEALTH_CFG: begin
          suspect_th <= hwdata[7:0];
          drain_th <= hwdata[15:8];
          window_log2 <= hwdata[20:16];
        end
        ADDR_COST_CFG: begin
          ecn_shift <= hwdata[1:0];
        end
        ADDR_QUIESCE: begin
          quiesce <= hwdata[19:0];
        end
        default: begin
        end
      endcase
    end
  end

  // record access registers
  always @(posedge clk) begin
    if (rst) begin
      record_plane <= 3'd0;
      record_conn <= 9'd0;
      record_data <= 32'd0;
    end else begin
      if (cmd_read_done)
        record_data <= cmd_rdata;
      if (write_now && data_addr == ADDR_RECORD_ADDR) begin
        record_plane <= hwdata[14:12];
        record_conn <= hwdata[8:0];
      end
      if (write_now && data_addr == ADDR_RECORD_DATA)
        record_data <= hwdata;
    end
  end

endmodule
