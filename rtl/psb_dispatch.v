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
  localparam [2:0] LAST = SKID_DEPTH[2:0] - 3'd2;

  function [2:0] advance;
    input [2:0] index;
    begin
      advance = (index == LAST) ? 3'd0 : index + 3'd1;
    end
  endfunction

  reg [64 * BACK - 1:0] entries;
  reg [63:0] head_word;
  reg [2:0] head;
  reg [2:0] tail;
  reg [2:0] fill;
  reg [3:0] pending;
  reg stale;

  wire live = (state == 3'd0) | (state == 3'd1);
  wire restoring = state == 3'd4;
  wire take = port_valid & port_ready;
  wire accept = insert & live;
  wire drop = insert & ~live;

  // entries behind the port register are dropped at drain start
  wire [2:0] held = drain_start ? 3'd0 : fill;
  wire [2:0] write_index = drain_start ? head : tail;
  wire port_open = ~port_valid | take;
  wire port_fill = (held != 3'd0) | accept;
  wire [63:0] port_next = (held != 3'd0) ? head_word : word;
  // drain start can free several entries in one cycle (see free pulses below)
  wire [3:0] dropped_back = drain_start ? {1'b0, fill} : 4'd0;

  // next state for either value of take
  // port_ready arrives late in the cycle (its input budget leaves under half the period), so the
  // state after the port register is computed for both values of take and take selects between
  // them last. Kept apart, synthesis cannot fold port_ready back into the counters' adders.
  function [15:0] after;
    input took;
    reg opened;
    reg shifted;
    reg backed;
    reg [3:0] owed_next;
    reg released;
    begin
      opened = ~port_valid | took;
      shifted = opened & (held != 3'd0);
      backed = accept & ~(opened & (held == 3'd0));
      owed_next = pending + dropped_back + {3'd0, took} + {3'd0, drop};
      released = ~stale & (owed_next != 4'd0);
      after[15] = opened ? port_fill : port_valid;
      after[14:12] = shifted ? advance(head) : head;
      after[11:9] = backed ? advance(write_index) : (drain_start ? head : tail);
      after[8:6] = held - {2'd0, shifted} + {2'd0, backed};
      after[5] = port_valid & ~took & (stale | restoring);
      after[4:1] = owed_next - {3'd0, released};
      after[0] = released;
    end
  endfunction

  (* keep *) wire [15:0] after_idle = after(1'b0);
  (* keep *) wire [15:0] after_take = after(1'b1);
  wire [15:0] next = take ? after_take : after_idle;

  // port register
  always @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= next[15];
  end

  always @(posedge clk) begin
    if (port_open & port_fill)
      port_data <= port_next;
  end

  // ring behind the port register
  // an accepted word is written at the tail even when it goes straight to the
  // port. the slot is free then, and the write enable stays off port_ready.
  genvar e;
  generate
    for (e = 0; e < BACK; e = e + 1) begin : entry
      localparam [2:0] INDEX = e;
      always @(posedge clk) begin
        if (accept & (write_index == INDEX))
          entries[64 * e +: 64] <= word;
      end
    end
  endgenerate

  integer k;

  always @(*) begin
    head_word = entries[63:0];
    for (k = 1; k < BACK; k = k + 1) begin
      if (head == k[2:0])
        head_word = entries[64 * k +: 64];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
      fill <= 3'd0;
    end else begin
      head <= next[14:12];
      tail <= next[11:9];
      fill <= next[8:6];
    end
  end

  // word held over a restore
  // while the port register keeps a word from before a restore, every freed entry is owed
  // and not returned. the selection then cannot place more than SKID_DEPTH - 1 words on
  // the plane until the word is taken, so the tail stays within a few tags of its tag and
  // its ACK still falls before the credit floor.
  always @(posedge clk) begin
    if (rst)
      stale <= 1'b0;
    else
      stale <= next[5];
  end

  // free pulses
  // drain start can free several entries in one cycle. the surplus waits in a counter
  // and leaves one pulse a cycle, so the selection never loses a reservation.
  always @(posedge clk) begin
    if (rst) begin
      pending <= 4'd0;
      free <= 1'b0;
    end else begin
      free <= next[0];
      pending <= next[4:1];
    end
  end

endmodule
