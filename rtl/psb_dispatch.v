module psb_dispatch #(parameter SKID_DEPTH = 4) (
  input clk,
  input rst,
  input [2:0] state,
  input drain_start,
  input insert,
  input [63:0] word,
  output reg port_valid,
  output reg [63:0] port_data,
  input port_ready,
  output reg free
);

  localparam BACK = SKID_DEPTH - 1;

  reg [64 * BACK - 1:0] entries;
  reg [2:0] fill;
  reg [3:0] pending;

  wire live = (state == 3'd0) | (state == 3'd1);
  wire take = port_valid & port_ready;
  wire accept = insert & live;
  wire drop = insert & ~live;

  // entries behind the port register are dropped at drain start
  wire [2:0] held = drain_start ? 3'd0 : fill;
  wire port_open = ~port_valid | take;
  wire shift = port_open & (held != 3'd0);
  wire to_port = accept & port_open & (held == 3'd0);
  wire to_back = accept & ~to_port;
  wire [2:0] base = held - {2'd0, shift};
  wire [64 * BACK - 1:0] above = entries >> 64;

  // port register
  always @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else if (port_open)
      port_valid <= shift | to_port;
  end

  always @(posedge clk) begin
    if (shift)
      port_data <= entries[63:0];
    else if (to_port)
      port_data <= word;
  end

  // skid entries
  always @(posedge clk) begin
    if (rst)
      fill <= 3'd0;
    else
      fill <= base + {2'd0, to_back};
  end

  genvar e;
  generate
    for (e = 0; e < BACK; e = e + 1) begin : entry
      localparam [2:0] INDEX = e;
      always @(posedge clk) begin
        if (to_back & (base == INDEX))
          entries[64 * e +: 64] <= word;
        else if (shift)
          entries[64 * e +: 64] <= above[64 * e +: 64];
      end
    end
  endgenerate

  // free pulses
  // drain start can free several entries in one cycle. the surplus waits in a counter
  // and leaves one pulse a cycle, so the selection never loses a reservation.
  wire [3:0] dropped_back = drain_start ? {1'b0, fill} : 4'd0;
  wire [3:0] freed = dropped_back + {3'd0, take} + {3'd0, drop};
  wire [3:0] owed = pending + freed;

  always @(posedge clk) begin
    if (rst) begin
      pending <= 4'd0;
      free <= 1'b0;
    end else begin
      free <= owed != 4'd0;
      pending <= owed - {3'd0, owed != 4'd0};
    end
  end

endmodule
