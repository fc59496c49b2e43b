/* verilator lint_off UNUSEDPARAM */
module psb_tracker #(parameter PLANE = 0) (
/* verilator lint_on UNUSEDPARAM */
  input clk,
  input rst,
  input [2:0] state,
  input drain_start,
  input restore_start,
  input insert,
  input [63:0] word,
  input mark_valid,
  input [8:0] mark_tag,
  input [23:0] mark_map,
  output reg rq_valid,
  output reg [54:0] rq_word,
  output reg rq_mask_en,
  input rq_grant,
  output reg retire,
  output empty,
  output [8:0] tail,
  output [8:0] floor,
  output floor_active,
  output [8:0] count_out
);

  localparam UP = 3'd0;
  localparam SUSPECT = 3'd1;

  // insert stage
  // the tag and word are registered beside the ring before they are decoded, because the
  // selection's W register drives all eight trackers across the die. word_q loads only on
  // its own plane's insert, so synthesis cannot merge the eight copies into one.
  reg insert_q;
  reg [63:0] word_q;

  always @(posedge clk) begin
    if (rst)
      insert_q <= 1'b0;
    else
      insert_q <= insert;
  end

  always @(posedge clk) begin
    if (insert)
      word_q <= word;
  end

  // mark stage
  // the feedback unit's mark register is across the die as well, so the mark is taken
  // into a register of this plane before its map is checked
  reg mark_in;
  reg [8:0] mark_in_tag;
  reg [23:0] mark_in_map;

  always @(posedge clk) begin
    if (rst)
      mark_in <= 1'b0;
    else
      mark_in <= mark_valid;
  end

  always @(posedge clk) begin
    if (mark_valid) begin
      mark_in_tag <= mark_tag;
      mark_in_map <= mark_map;
    end
  end


  reg [8:0] head;
  reg [8:0] tail_q;
  reg [8:0] count;
  reg [8:0] floor_q;
  reg floor_on;
  reg floor_lap;
  reg [255:0] acked;

  reg [8:0] drain_ptr;
  reg [8:0] drain_depth;
  reg [8:0] drain_end;
  reg restore_drain;
  reg reading;

  wire plane_live = (state == UP) | (state == SUSPECT);
  wire [8:0] insert_tag = word_q[63:55];
  wire [8:0] tail_next = insert_q ? insert_tag + 9'd1 : tail_q;

  // slots are inserted in tag order, so a tag is in flight with its lap exactly when it
  // lies in [head, tail). the in-flight and lap bits of a slot are therefore not stored.
  // the head's bit comes from lookahead registers, which keeps the 256-bit read off the
  // head and count updates.
  reg head_acked;
  reg following_acked;
  wire advance = (retire ? following_acked : head_acked) & (count != 9'd0);

  // drain walk
  // drain_depth follows drain_ptr - head in a register of its own, which keeps the
  // subtraction off the grant and skip paths. the walk tests a slot's bit from a register
  // loaded at the slot, so it waits one cycle after every move of drain_ptr.
  reg drain_acked;
  reg drain_moved;
  wire [7:0] drain_slot = drain_ptr[7:0];
  wire walk = ~plane_live | restore_drain;
  wire [8:0] walk_end = plane_live ? drain_end : tail_q;
  wire walk_more = walk & ~drain_moved & (drain_ptr != walk_end);
  wire slot_held = drain_depth < count;
  wire slot_live = slot_held & ~drain_acked;
  wire seeking = ~rq_valid & ~reading;
  wire drain_skip = seeking & walk_more & ~slot_live;
  wire drain_read = seeking & walk_more & slot_live & ~insert_q;

  // an offer stays up until its grant, so the slot may have been acknowledged and
  // retired meanwhile. the grant marks the slot only while it is still in the ring.
  wire granted = rq_valid & rq_grant;
  wire granted_held = granted & slot_held;

  // mark check
  // the map is shifted by the low three tag bits into a 32-bit window that starts on a
  // group of eight slots, and each group then takes one of four window bytes.
  wire [31:0] window = {8'd0, mark_in_map} << mark_in_tag[2:0];

  // the window bits in flight form one interval [low, high). its ends are taken against
  // the window base, so the subtractions are six bits wide and run beside the shift.
  wire [8:0] window_lag = {head[8:3] - mark_in_tag[8:3], head[2:0]};
  wire [8:0] window_room = {tail_q[8:3] - mark_in_tag[8:3], tail_q[2:0]};
  wire behind = (window_lag != 9'd0) & (window_lag <= 9'd256);
  wire beyond = ~behind & (window_room > 9'd256);
  wire [5:0] lag_limit = (window_lag < 9'd32) ? window_lag[5:0] : 6'd32;
  wire [5:0] room_limit = (window_room < 9'd32) ? window_room[5:0] : 6'd32;
  wire [5:0] low = behind ? lag_limit : 6'd0;
  wire [5:0] high = beyond ? 6'd0 : room_limit;
  wire [31:0] live_window;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : bit_check
      localparam [5:0] OFFSET = i;
      assign live_window[i] = window[i] & (OFFSET >= low) & (OFFSET < high);
    end
  endgenerate

  // the window is checked against head and tail now and applied one edge later. a slot
  // in flight now cannot be inserted again at the next edge, and an insert at the edge
  // after wins over the mark, so the bit never lands on a newer occupant.
  reg mark_pending;
  reg [5:0] mark_base;
  reg [31:0] mark_window;

  always @(posedge clk) begin
    if (rst)
      mark_pending <= 1'b0;
    else
      mark_pending <= mark_in;
  end

  always @(posedge clk) begin
    if (mark_in) begin
      mark_base <= mark_in_tag[8:3];
      mark_window <= live_window;
    end
  end

  // mark apply
  wire [31:0] group_first = {31'd0, mark_pending} << mark_base[4:0];
  wire [8:0] drain_offset = {drain_ptr[8:3] - mark_base, drain_ptr[2:0]};
  wire drain_marked = mark_pending & (drain_offset < 9'd32) & mark_window[drain_offset[4:0]];

  // insert and grant decode
  wire [15:0] insert_high = {15'd0, insert_q} << insert_tag[7:4];
  wire [15:0] insert_low = 16'd1 << insert_tag[3:0];
  wire [15:0] grant_high = {15'd0, granted_held} << drain_slot[7:4];
  wire [15:0] grant_low = 16'd1 << drain_slot[3:0];

  wire [255:0] slot_insert;
  wire [255:0] slot_ack;

  genvar g;
  genvar b;
  generate
    for (g = 0; g < 32; g = g + 1) begin : group
      for (b = 0; b < 8; b = b + 1) begin : slot
        localparam SLOT = 8 * g + b;
        wire marked = (group_first[g] & mark_window[b]) |
                      (group_first[(g + 31) % 32] & mark_window[8 + b]) |
                      (group_first[(g + 30) % 32] & mark_window[16 + b]) |
                      (group_first[(g + 29) % 32] & mark_window[24 + b]);
        wire taken = grant_high[SLOT / 16] & grant_low[SLOT % 16];
        assign slot_insert[SLOT] = insert_high[SLOT / 16] & insert_low[SLOT % 16];
        assign slot_ack[SLOT] = marked | taken;
      end
    end
  endgenerate

  // acknowledged bits
  // a retired slot keeps its bit. it is outside [head, tail) until its next insert clears it.
  always @(posedge clk) begin
    if (rst)
      acked <= 256'd0;
    else
      acked <= ~slot_insert & (acked | slot_ack);
  end

  // lookahead reads
  // they read the stored bits and add this cycle's insert, mark and grant at the slot read
  // by compares, so that none of the 256-slot decodes sits in front of their muxes
  function mark_hits;
    input [7:0] slot;
    input [4:0] base;
    input [31:0] map;
    reg [4:0] distance;
    begin
      distance = slot[7:3] - base;
      mark_hits = (distance < 5'd4) & map[{distance[1:0], slot[2:0]}];
    end
  endfunction

  function acked_after;
    input stored;
    input [7:0] slot;
    input grant_here;
    begin
      acked_after = ~(insert_q & (insert_tag[7:0] == slot)) &
                    (stored | (mark_pending & mark_hits(slot, mark_base[4:0], mark_window)) | grant_here);
    end
  endfunction

  // retire lookahead
  // the bits at head and head + 1 are read from one three-bit window at the old head.
  // retire, the last advance, picks one of them.
  wire [2:0] windows [0:127];

  genvar w;
  generate
    for (w = 0; w < 128; w = w + 1) begin : head_window
      if (w == 127) begin : last
        assign windows[w] = {acked[0], acked[255:254]};
      end else begin : inner
        assign windows[w] = acked[2 * w +: 3];
      end
    end
  endgenerate

  wire [2:0] window_at_head = windows[head[7:1]];
  wire [7:0] following_slot = head[7:0] + 8'd1;
  wire head_stored = head[0] ? window_at_head[1] : window_at_head[0];
  wire following_stored = head[0] ? window_at_head[2] : window_at_head[1];

  always @(posedge clk) begin
    if (rst) begin
      head_acked <= 1'b0;
      following_acked <= 1'b0;
    end else begin
      head_acked <= acked_after(head_stored, head[7:0], granted_held & (drain_slot == head[7:0]));
      following_acked <= acked_after(following_stored, following_slot,
                                     granted_held & (drain_slot == following_slot));
    end
  end

  // ring pointers
  always @(posedge clk) begin
    if (rst) begin
      head <= 9'd0;
      tail_q <= 9'd0;
      count <= 9'd0;
      retire <= 1'b0;
    end else begin
      tail_q <= tail_next;
      retire <= advance;
      if (advance)
        head <= head + 9'd1;
      if (insert_q & ~advance)
        count <= count + 9'd1;
      if (~insert_q & advance)
        count <= count - 9'd1;
    end
  end

  // credit floor
  // an ack may arrive until its slot is reused twice, so the floor holds for two laps
  always @(posedge clk) begin
    if (rst) begin
      floor_q <= 9'd0;
      floor_on <= 1'b0;
      floor_lap <= 1'b0;
    end else if (restore_start) begin
      floor_q <= tail_q;
      floor_on <= 1'b1;
      floor_lap <= 1'b0;
    end else if (tail_q == {~floor_q[8], floor_q[7:0]}) begin
      floor_lap <= 1'b1;
    end else if (floor_lap & (tail_q == floor_q)) begin
      floor_on <= 1'b0;
    end
  end

  // drain engine
  // while the plane is not up the walk end follows the tail, so inserts selected before
  // the failure that land during a restore are still reissued.
  always @(posedge clk) begin
    if (rst) begin
      drain_end <= 9'd0;
      restore_drain <= 1'b0;
    end else begin
      if (~plane_live)
        drain_end <= tail_next;
      if (restore_start)
        restore_drain <= 1'b1;
      else if (drain_start)
        restore_drain <= 1'b0;
      else if (plane_live & seeking & (drain_ptr == drain_end))
        restore_drain <= 1'b0;
    end
  end

  wire drain_load = seeking & ~walk;
  wire drain_step = granted | drain_skip;
  wire [8:0] depth_up = drain_depth + 9'd1;
  wire [8:0] depth_down = drain_depth - 9'd1;

  wire [8:0] drain_ptr_next = drain_load ? head : drain_step ? drain_ptr + 9'd1 : drain_ptr;

  // the acked read has a pointer copy of its own, kept inverted so that synthesis does not
  // merge it with drain_ptr. a grant moves the pointer, so the read needs no grant term.
  reg [7:0] drain_select_n;

  always @(posedge clk) begin
    if (rst) begin
      drain_ptr <= 9'd0;
      drain_select_n <= 8'hff;
      drain_acked <= 1'b0;
      drain_moved <= 1'b1;
    end else begin
      drain_ptr <= drain_ptr_next;
      drain_select_n <= ~drain_ptr_next[7:0];
      drain_acked <= acked_after(acked[~drain_select_n], drain_slot, 1'b0);
      drain_moved <= drain_load | drain_step;
    end
  end

  always @(posedge clk) begin
    if (rst)
      drain_depth <= 9'd0;
    else if (drain_load)
      drain_depth <= {9{advance}};
    else if (drain_step & ~advance)
      drain_depth <= depth_up;
    else if (~drain_step & advance)
      drain_depth <= depth_down;
  end

  always @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      rq_valid <= 1'b0;
      rq_mask_en <= 1'b0;
    end else begin
      rq_mask_en <= ~plane_live;
      if (rq_valid) begin
        if (granted)
          rq_valid <= 1'b0;
      end else if (reading) begin
        reading <= 1'b0;
        rq_valid <= slot_live & ~drain_marked;
      end else if (drain_read) begin
        reading <= 1'b1;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] ring_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (reading)
      rq_word <= ring_rdata[54:0];
  end

  psb_sram_1p_256x64 ring (
    .clk(clk),
    .ce(insert_q | drain_read),
    .we(insert_q),
    .addr(insert_q ? insert_tag[7:0] : drain_slot),
    .wdata(word_q),
    .rdata(ring_rdata)
  );

  assign empty = (count == 9'd0) & ~insert_q & ~insert;
  assign tail = tail_q;
  assign floor = floor_q;
  // the floor ends in the cycle the tail comes back round to it, when [floor, tail) would be empty
  assign floor_active = floor_on & ~(floor_lap & (tail_q == floor_q));
  assign count_out = count;

endmodule
