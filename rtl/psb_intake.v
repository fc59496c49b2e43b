module psb_intake (
  input clk,
  input rst,
  input run,
  input desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input [63:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg desc_ready,
  input skip,
  input [7:0] rq_valid,
  input [8*55-1:0] rq_word,
  input [7:0] rq_mask_en,
  output [7:0] rq_grant,
  input [7:0] plane_up,
  input credit_wake,
  input [8:0] credit_wake_conn,
  input space_wake,
  output reg i_valid,
  output reg [3:0] i_entry,
  output reg [54:0] i_desc,
  output reg [7:0] i_mask,
  output reg i_macro,
  output reg [6:0] i_row,
  output reg i_half,
  output [8:0] i_debit,
  input s_valid,
  input [3:0] s_entry,
  input x_valid,
  input [3:0] x_entry,
  output reg x_block_base,
  output reg x_block_if_prev_parked,
  input w_valid,
  input [3:0] w_entry,
  input w_dispatched,
  input w_space_wake
);

  // port skid register
  reg [54:0] skid_head;
  reg [54:0] skid_tail;
  reg [1:0] skid_count;

  wire accept = desc_valid & desc_ready;
  wire skid_pop;
  reg [1:0] skid_count_next;

  always @* begin
    skid_count_next = skid_count;
    if (accept & ~skid_pop)
      skid_count_next = skid_count + 2'd1;
    if (skid_pop & ~accept)
      skid_count_next = skid_count - 2'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      desc_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      desc_ready <= run & (skid_count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (skid_pop) begin
      if (skid_count == 2'd2)
        skid_head <= skid_tail;
      else if (accept)
        skid_head <= desc_data[54:0];
    end else if (accept & (skid_count == 2'd0)) begin
      skid_head <= desc_data[54:0];
    end
    if (accept & (skid_count_next == 2'd2))
      skid_tail <= desc_data[54:0];
  end

  // park table, flattened
  reg [15:0] valid;
  reg [15:0] parked;
  reg [15:0] retrying;
  reg [15:0] woken;
  wire [16*55-1:0] table_desc;
  wire [16*8-1:0] table_mask;
  wire [15:0] table_macro;
  wire [16*16-1:0] table_blockers;
  wire [16*16-1:0] older;
  wire [15:0] candidate;
  wire [15:0] retry_pick;
  wire [15:0] conn_match;
  wire [15:0] unblocked;

  // reissue offers
  // offers are sampled before arbitration, so the wires from the trackers end on a
  // register. a tracker holds its offer until the grant, and a granted plane is left
  // out until its sampled offer has dropped.
  reg [7:0] offer;
  reg [7:0] offer_granted;
  reg [7:0] grant;
  wire [7:0] offer_open = offer & ~offer_granted;

  // round robin over planes
  // rr_above holds the planes after the last granted one. the first open offer
  // among them wins, else the first open offer of all.
  reg [7:0] rr_above;
  wire [7:0] open_above = offer_open & rr_above;
  wire [7:0] first_above = open_above & ~(open_above - 8'd1);
  wire [7:0] first_open = offer_open & ~(offer_open - 8'd1);
  wire [7:0] rq_pick = (|open_above) ? first_above : first_open;

  // reissue staging register
  reg staged;
  reg [3:0] staged_entry;
  reg [54:0] staged_desc;
  reg [7:0] staged_mask;
  wire [15:0] staged_onehot = {15'd0, staged} << staged_entry;

  // source select for the intake register
  wire free_exists = ~&valid;
  wire take_staged = ~skip & staged;
  wire capture = free_exists & (~staged | take_staged) & (|offer_open);
  wire take_retry = ~skip & ~staged & (|candidate);
  wire take_new = ~skip & ~staged & ~(|candidate) & ~capture & run & (skid_count != 2'd0) & free_exists;
  wire take_alloc = capture | take_new;
  wire take_any = take_staged | take_retry | take_new;

  assign skid_pop = take_new;
  assign rq_grant = grant;

  // lowest free entry
  // each bit takes its own reduction, because an increment of valid was built as
  // a carry chain
  wire [15:0] free_pick;

  assign free_pick[0] = ~valid[0];

  genvar lower;
  generate
    for (lower = 1; lower < 16; lower = lower + 1) begin : free_scan
      assign free_pick[lower] = ~valid[lower] & (&valid[lower-1:0]);
    end
  endgenerate
  wire [15:0] alloc_onehot = {16{take_alloc}} & free_pick;
  wire [15:0] retry_onehot = {16{take_retry}} & retry_pick;

  reg [3:0] free_index;
  reg [3:0] retry_index;
  reg [54:0] retry_desc;
  reg [7:0] retry_mask;
  reg retry_macro;
  integer slot;

  always @* begin
    free_index = 4'd0;
    retry_index = 4'd0;
    retry_desc = 55'd0;
    retry_mask = 8'd0;
    retry_macro = 1'b0;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (free_pick[slot])
        free_index = slot[3:0];
      if (retry_pick[slot])
        retry_index = slot[3:0];
      retry_desc = retry_desc | ({55{retry_pick[slot]}} & table_desc[slot*55 +: 55]);
      retry_mask = retry_mask | ({8{retry_pick[slot]}} & table_mask[slot*8 +: 8]);
      retry_macro = retry_macro | (retry_pick[slot] & table_macro[slot]);
    end
  end

  reg [54:0] reissue_desc;
  integer plane;

  always @* begin
    reissue_desc = 55'd0;
    for (plane = 0; plane < 8; plane = plane + 1)
      reissue_desc = reissue_desc | ({55{rq_pick[plane]}} & rq_word[plane*55 +: 55]);
  end

  wire [7:0] reissue_mask = rq_pick & rq_mask_en;
  wire [7:0] grant_next = {8{capture}} & rq_pick;
  wire [54:0] next_desc = staged ? staged_desc : (|candidate) ? retry_desc : skid_head;
  wire [7:0] next_mask = (staged ? staged_mask : (|candidate) ? retry_mask : 8'd0) & ~plane_up;

  // table write
  // a reissued word reaches its entry from the staging register as it enters the
  // intake register, and a new one is written into the free entry every cycle.
  // nothing reads a free entry, and the staged entry's wake compare uses the
  // staging register until then.
  wire [15:0] table_write = staged ? staged_onehot : free_pick;
  wire [54:0] table_write_desc = staged ? staged_desc : skid_head;
  wire [7:0] table_write_mask = staged ? staged_mask : 8'd0;

  // the macro bit is kept in the table, so no parity follows the retry mux
  wire staged_macro = ^staged_desc[54:46];
  wire skid_macro = ^skid_head[54:46];
  wire table_write_macro = staged ? staged_macro : skid_macro;

  always @(posedge clk) begin
    if (rst) begin
      offer <= 8'd0;
      offer_granted <= 8'd0;
      grant <= 8'd0;
      rr_above <= 8'hff;
      staged <= 1'b0;
    end else begin
      offer <= rq_valid;
      offer_granted <= (offer_granted & offer) | grant_next;
      grant <= grant_next;
      if (capture)
        rr_above <= ~(rq_pick | (rq_pick - 8'd1));
      staged <= capture | (staged & ~take_staged);
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      staged_entry <= free_index;
      staged_desc <= reissue_desc;
      staged_mask <= reissue_mask & ~plane_up;
    end else begin
      staged_mask <= staged_mask & ~plane_up;
    end
  end

  // intake register
  always @(posedge clk) begin
    if (rst) begin
      i_valid <= 1'b0;
      i_entry <= 4'd0;
    end else begin
      i_valid <= take_any;
      i_entry <= staged ? staged_entry : (|candidate) ? retry_index : free_index;
    end
  end

  // the stage behind reads these only with i_valid, so they load every cycle
  always @(posedge clk) begin
    i_desc <= next_desc;
    i_mask <= next_mask;
    i_macro <= staged ? staged_macro : (|candidate) ? retry_macro : skid_macro;
    i_row <= next_desc[53:47];
    i_half <= next_desc[46];
  end

  // the debit is first registered at R, so it is added after the intake register;
  // i_waive (debit waiver, below) clears it
  reg i_waive;
  assign i_debit = ({1'b0, i_desc[45:38]} + {8'd0, |i_desc[37:32]}) & {9{~i_waive}};

  // last allocation, for the blocker load
  // a reissued word is in the staging register in the cycle after its allocation
  reg alloc_load;
  reg alloc_staged;
  reg [3:0] alloc_entry;
  reg [8:0] alloc_new_conn;

  always @(posedge clk) begin
    if (rst) begin
      alloc_load <= 1'b0;
      alloc_staged <= 1'b0;
    end else begin
      alloc_load <= take_alloc;
      alloc_staged <= capture;
    end
  end

  always @(posedge clk) begin
    alloc_entry <= free_index;
    alloc_new_conn <= skid_head[54:46];
  end

  wire [8:0] alloc_conn = alloc_staged ? staged_desc[54:46] : alloc_new_conn;
  wire staged_hit = credit_wake & (staged_desc[54:46] == credit_wake_conn);

  // outcome and wake events
  wire [15:0] w_onehot = {15'd0, w_valid} << w_entry;
  wire [15:0] free_onehot = w_onehot & {16{w_dispatched}};
  wire [15:0] park_onehot = w_onehot & {16{~w_dispatched}};
  wire [15:0] blocker_load = {15'd0, alloc_load} << alloc_entry;
  wire any_plane_up = |plane_up;

  // debit waiver
  // Descriptors that wait for credit which never returns can hold every entry, and then nothing
  // is taken from the port and no reissued word can be staged. Cycles in which the port or a
  // tracker waits for an entry and none is free are counted until a parked descriptor is
  // dispatched or none is parked. At WAIVER_WAIT every parked entry is woken, and the first of
  // them to re-enter, the oldest that no older parked descriptor of its connection holds back,
  // goes through the pipeline with a debit of 0.
  localparam [9:0] WAIVER_WAIT = 10'd1023;

  reg [9:0] starved_count;
  reg waive_armed;
  wire waiting = (run & (skid_count != 2'd0)) | (|offer_open);
  wire starved = ~free_exists & waiting;
  wire parked_progress = w_valid & w_dispatched & (|(retrying & w_onehot));
  wire waive_fire = starved & (starved_count == WAIVER_WAIT);

  always @(posedge clk) begin
    if (rst) begin
      starved_count <= 10'd0;
      waive_armed <= 1'b0;
      i_waive <= 1'b0;
    end else begin
      if (parked_progress | ~(|parked) | waive_fire)
        starved_count <= 10'd0;
      else if (starved)
        starved_count <= starved_count + 10'd1;
      waive_armed <= waive_fire | (waive_armed & ~take_retry);
      i_waive <= take_retry & waive_armed;
    end
  end

  // blockers are written the cycle after allocation, from registered
  // state, so every other valid entry is older than the new one
  wire [15:0] same_conn = conn_match & valid & ~blocker_load & ~free_onehot;
  wire [15:0] parked_next = (parked & ~alloc_onehot & ~retry_onehot & ~free_onehot) | park_onehot;

  // a free entry is never parked, so the blocker term can leave out the allocation
  wire [15:0] parked_kept = (parked & ~retry_onehot & ~free_onehot) | park_onehot;

  always @(posedge clk) begin
    if (rst) begin
      valid <= 16'd0;
      parked <= 16'd0;
      retrying <= 16'd0;
    end else begin
      valid <= (valid | alloc_onehot) & ~(free_onehot & ~alloc_onehot);
      parked <= parked_next;
      retrying <= (retrying | retry_onehot) & ~alloc_onehot & ~free_onehot & ~park_onehot;
    end
  end

  genvar g;
  genvar h;

  generate
    for (g = 0; g < 16; g = g + 1) begin : entry
      reg [54:0] desc;
      reg [7:0] mask;
      reg macro;
      reg [15:0] blockers;
      reg blocked;
      reg wake_on_space;
      reg space_seen;

      wire credit_hit = staged_onehot[g] ? staged_hit : credit_wake & (desc[54:46] == credit_wake_conn);
      wire blocker_freed = |(blockers & free_onehot);
      wire event_wake = credit_hit | any_plane_up | blocker_freed | waive_fire;

      assign table_desc[g*55 +: 55] = desc;
      assign table_mask[g*8 +: 8] = mask;
      assign table_macro[g] = macro;
      assign table_blockers[g*16 +: 16] = blockers;
      assign conn_match[g] = desc[54:46] == alloc_conn;
      assign unblocked[g] = ~blocked;

      always @(posedge clk) begin
        if (table_write[g]) begin
          desc <= table_write_desc;
          macro <= table_write_macro;
        end
      end

      always @(posedge clk) begin
        if (table_write[g])
          mask <= table_write_mask & ~plane_up;
        else
          mask <= mask & ~plane_up;
      end

      wire [15:0] blockers_next = blocker_load[g] ? same_conn : blockers & ~free_onehot;

      always @(posedge clk) begin
        blockers <= blockers_next;
      end

      // some older descriptor of the connection is parked, taken from next state
      // so that the retry pick starts from registers
      always @(posedge clk) begin
        if (rst)
          blocked <= 1'b0;
        else
          blocked <= |(blockers_next & parked_kept);
      end

      // wake events seen while the entry is in flight are kept, because
      // the decision at X may predate them and nothing would wake it later
      always @(posedge clk) begin
        if (rst) begin
          woken[g] <= 1'b0;
          space_seen <= 1'b0;
          wake_on_space <= 1'b0;
        end else if (~valid[g] | retry_onehot[g]) begin
          woken[g] <= 1'b0;
          space_seen <= 1'b0;
        end else if (park_onehot[g]) begin
          woken[g] <= woken[g] | event_wake | (w_space_wake & (space_seen | space_wake));
          space_seen <= 1'b0;
          wake_on_space <= w_space_wake;
        end else if (valid[g]) begin
          woken[g] <= woken[g] | event_wake | (space_wake & wake_on_space & parked[g]);
          space_seen <= space_seen | (space_wake & ~parked[g]);
        end
      end
    end
  endgenerate

  // age matrix: older[a*16+b] is set when entry a was allocated before b
  // the free entry is marked newest every cycle, so the mark does not wait for
  // the allocation decision and is already in place when the entry is taken
  generate
    for (g = 0; g < 16; g = g + 1) begin : age_row
      assign older[g*16+g] = 1'b0;
      for (h = g + 1; h < 16; h = h + 1) begin : age_pair
        reg first;

        always @(posedge clk) begin
          if (free_pick[g])
            first <= 1'b0;
          else if (free_pick[h])
            first <= 1'b1;
        end

        assign older[g*16+h] = first;
        assign older[h*16+g] = ~first;
      end
    end
  endgenerate

  // oldest woken parked entry with no older one of its connection still parked
  assign candidate = parked & woken & unblocked;

  generate
    for (g = 0; g < 16; g = g + 1) begin : pick
      wire [15:0] older_than_entry;

      for (h = 0; h < 16; h = h + 1) begin : column
        assign older_than_entry[h] = older[h*16+g];
      end

      assign retry_pick[g] = candidate[g] & ~|(candidate & older_than_entry);
    end
  endgenerate

  // order rule terms for the descriptor now in S
  reg [15:0] s_blockers;
  integer row;

  always @* begin
    s_blockers = 16'd0;
    for (row = 0; row < 16; row = row + 1) begin
      if (s_entry == row[3:0])
        s_blockers = table_blockers[row*16 +: 16];
    end
  end

  // the W outcome lands in the table at the end of this cycle, so it is
  // forwarded here, and the entry in X is left to x_block_if_prev_parked
  wire [15:0] x_onehot = {15'd0, x_valid} << x_entry;
  wire [15:0] held = ((parked | retrying) & ~w_onehot) | park_onehot;

  always @(posedge clk) begin
    if (rst) begin
      x_block_base <= 1'b0;
      x_block_if_prev_parked <= 1'b0;
    end else begin
      x_block_base <= s_valid & (|(s_blockers & held & ~x_onehot));
      x_block_if_prev_parked <= s_valid & (|(s_blockers & x_onehot));
    end
  end

endmodule
