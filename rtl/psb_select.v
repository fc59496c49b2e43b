module psb_select #(
  parameter SKID_DEPTH = 4
) (
  input clk,
  input rst,
  input [1:0] ecn_shift,
  input [23:0] plane_state,
  input i_valid,
  input [3:0] i_entry,
  input [54:0] i_desc,
  input [7:0] i_mask,
  input i_macro,
  input [6:0] i_row,
  input i_half,
  input [8:0] i_debit,
  output s_valid,
  output [3:0] s_entry,
  output x_valid,
  output [3:0] x_entry,
  input x_block_base,
  input x_block_if_prev_parked,
  output reg w_valid,
  output reg [3:0] w_entry,
  output reg w_dispatched,
  output reg w_space_wake,
  output reg [2:0] w_plane,
  output reg [63:0] w_word,
  input [7:0] tr_retire,
  input [7:0] disp_free,
  output reg credit_wake,
  output reg [8:0] credit_wake_conn,
  input lane_valid,
  input [2:0] lane_kind,
  input [2:0] lane_plane,
  input [8:0] lane_conn,
  input lane_shared,
  input [31:0] lane_data,
  output result_valid,
  output [31:0] result,
  output read_valid,
  output read_macro,
  output [6:0] read_row,
  output read_half,
  output [7:0] lane_read,
  output [6:0] lane_row,
  output lane_half,
  input [223:0] gather,
  input [255:0] lane_record,
  output [7:0] debit_en,
  output debit_macro,
  output [6:0] debit_row,
  output debit_half,
  output [15:0] debit_credit,
  output [7:0] update_en,
  output update_macro,
  output [6:0] update_row,
  output update_half,
  output [3:0] update_fields,
  output [31:0] update_record
);

  localparam KIND_ACK = 3'd0;
  localparam KIND_ECN = 3'd1;
  localparam KIND_RTT = 3'd2;
  localparam KIND_LOSS = 3'd3;
  localparam KIND_READ = 3'd4;
  localparam KIND_WRITE = 3'd5;

  integer p;

  // a later write replaces only the fields it names
  function [27:0] merge_view;
    input [27:0] view;
    input debit_hit;
    input [15:0] credit;
    input update_hit;
    input [3:1] fields;
    input [31:4] value;
    begin
      merge_view = view;
      if (debit_hit)
        merge_view[27:12] = credit;
      if (update_hit & fields[3])
        merge_view[27:12] = value[31:16];
      if (update_hit & fields[2])
        merge_view[11:4] = value[15:8];
      if (update_hit & fields[1])
        merge_view[3:0] = value[7:4];
    end
  endfunction

  function [31:0] merge_record;
    input [31:0] record;
    input debit_hit;
    input [15:0] credit;
    input update_hit;
    input [3:0] fields;
    input [31:0] value;
    begin
      merge_record = record;
      if (debit_hit)
        merge_record[31:16] = credit;
      if (update_hit & fields[3])
        merge_record[31:16] = value[31:16];
      if (update_hit & fields[2])
        merge_record[15:8] = value[15:8];
      if (update_hit & fields[1])
        merge_record[7:4] = value[7:4];
      if (update_hit & fields[0])
        merge_record[3:0] = value[3:0];
    end
  endfunction

  function [15:0] credit_alone;
    input [15:0] base;
    input [15:0] add;
    reg [16:0] sum;
    begin
      sum = {1'b0, base} + {1'b0, add};
      credit_alone = sum[16] ? 16'hffff : sum[15:0];
    end
  endfunction

  function [15:0] credit_joint;
    input [15:0] base;
    input [16:0] change;
    reg [17:0] sum;
    begin
      sum = {2'b0, base} + {change[16], change};
      credit_joint = (sum[17:16] != 2'd0) ? 16'hffff : sum[15:0];
    end
  endfunction

  // write history, W is the write now on the bank ports
  reg [15:0] w_credit;
  reg [7:0] w_taken;
  reg w_macro;
  reg u_valid;
  reg [7:0] debit_enable;
  reg [7:0] update_enable;
  reg [2:0] u_plane;
  reg [8:0] u_conn;
  reg u_macro;
  reg [3:0] u_fields;
  reg [31:0] u_record;

  wire w_debit_valid = w_valid & w_dispatched;
  wire [8:0] w_conn = w_word[54:46];

  reg h1_debit_valid;
  reg [2:0] h1_debit_plane;
  reg [8:0] h1_debit_conn;
  reg [15:0] h1_debit_credit;
  reg h1_update_valid;
  reg [2:0] h1_update_plane;
  reg [8:0] h1_update_conn;
  reg [3:0] h1_update_fields;
  reg [31:0] h1_update_record;
  reg h2_debit_valid;
  reg [2:0] h2_debit_plane;
  reg [8:0] h2_debit_conn;
  reg [15:0] h2_debit_credit;
  reg h2_update_valid;
  reg [2:0] h2_update_plane;
  reg [8:0] h2_update_conn;
  reg [3:0] h2_update_fields;
  reg [31:0] h2_update_record;

  always @(posedge clk) begin
    if (rst) begin
      h1_debit_valid <= 1'b0;
      h1_update_valid <= 1'b0;
      h2_debit_valid <= 1'b0;
      h2_update_valid <= 1'b0;
    end else begin
      h1_debit_valid <= w_debit_valid;
      h1_update_valid <= u_valid;
      h2_debit_valid <= h1_debit_valid;
      h2_update_valid <= h1_update_valid;
    end
  end

  always @(posedge clk) begin
    h1_debit_plane <= w_plane;
    h1_debit_conn <= w_conn;
    h1_debit_credit <= w_credit;
    h1_update_plane <= u_plane;
    h1_update_conn <= u_conn;
    h1_update_fields <= u_fields;
    h1_update_record <= u_record;
    h2_debit_plane <= h1_debit_plane;
    h2_debit_conn <= h1_debit_conn;
    h2_debit_credit <= h1_debit_credit;
    h2_update_plane <= h1_update_plane;
    h2_update_conn <= h1_update_conn;
    h2_update_fields <= h1_update_fields;
    h2_update_record <= h1_update_record;
  end

  // tie-break lfsr, x^7 + x^4 + 1, three steps a cycle
  reg [6:0] lfsr;
  reg [6:0] lfsr_next;

  always @(*) begin
    lfsr_next = lfsr;
    for (p = 0; p < 3; p = p + 1)
      lfsr_next = {lfsr_next[5:0], lfsr_next[6] ^ lfsr_next[3]};
  end

  always @(posedge clk) begin
    if (rst)
      lfsr <= 7'd1;
    else
      lfsr <= lfsr_next;
  end

  // R stage
  reg r_valid;
  reg [3:0] r_entry;
  reg [54:0] r_desc;
  reg [7:0] r_mask;
  reg r_macro;
  reg [6:0] r_row;
  reg r_half;
  reg [8:0] r_debit;

  always @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= i_valid;
  end

  always @(posedge clk) begin
    r_entry <= i_entry;
    r_desc <= i_desc;
    r_mask <= i_mask;
    r_macro <= i_macro;
    r_row <= i_row;
    r_half <= i_half;
    r_debit <= i_debit;
  end

  assign read_valid = r_valid;
  assign read_macro = r_macro;
  assign read_row = r_row;
  assign read_half = r_half;
  assign lane_read = lane_valid ? (8'd1 << lane_plane) : 8'd0;
  assign lane_row = lane_conn[7:1];
  assign lane_half = lane_conn[0];

  // D stage
  reg d_valid;
  reg [3:0] d_entry;
  reg [54:0] d_desc;
  reg [7:0] d_mask;
  reg d_macro;
  reg [8:0] d_debit;
  reg ld_valid;
  reg [2:0] ld_kind;
  reg [2:0] ld_plane;
  reg [8:0] ld_conn;
  reg ld_shared;
  reg [31:0] ld_data;

  always @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      ld_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
      ld_valid <= lane_valid;
    end
  end

  always @(posedge clk) begin
    d_entry <= r_entry;
    d_desc <= r_desc;
    d_mask <= r_mask;
    d_macro <= r_macro;
    d_debit <= r_debit;
    ld_kind <= lane_kind;
    ld_plane <= lane_plane;
    ld_shared <= lane_shared;
    ld_data <= lane_data;
  end

  // kept apart from the banks' kept half selects, which would otherwise absorb bit 0
  (* keep *)
  always @(posedge clk)
    ld_conn <= lane_conn;

  // G stage, the gather registers sit in the banks
  reg g_valid;
  reg [3:0] g_entry;
  reg [54:0] g_desc;
  reg [7:0] g_mask;
  reg g_macro;
  reg [8:0] g_debit;
  reg lg_valid;
  reg [2:0] lg_kind;
  reg [2:0] lg_plane;
  reg [8:0] lg_conn;
  reg lg_shared;
  reg [31:0] lg_data;
  reg [31:0] lg_record;
  reg [31:0] lane_any;

  always @(*) begin
    lane_any = 32'd0;
    for (p = 0; p < 8; p = p + 1)
      lane_any = lane_any | lane_record[32*p +: 32];
  end

  always @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
      lg_valid <= 1'b0;
    end else begin
      g_valid <= d_valid;
      lg_valid <= ld_valid;
    end
  end

  always @(posedge clk) begin
    g_entry <= d_entry;
    g_desc <= d_desc;
    g_mask <= d_mask;
    g_macro <= d_macro;
    g_debit <= d_debit;
    lg_kind <= ld_kind;
    lg_plane <= ld_plane;
    lg_conn <= ld_conn;
    lg_shared <= ld_shared;
    lg_data <= ld_data;
    lg_record <= lane_any;
  end

  // G merge of the writes at the read edge and the two after it
  wire [8:0] g_conn = g_desc[54:46];
  wire g_h2_debit = h2_debit_valid & (h2_debit_conn == g_conn);
  wire g_h2_update = h2_update_valid & (h2_update_conn == g_conn);
  wire g_h1_debit = h1_debit_valid & (h1_debit_conn == g_conn);
  wire g_h1_update = h1_update_valid & (h1_update_conn == g_conn);
  wire g_w_same = w_conn == g_conn;
  wire g_u_same = u_conn == g_conn;

  reg [223:0] g_merged;
  reg [27:0] g_view;

  always @(*) begin
    for (p = 0; p < 8; p = p + 1) begin
      g_view = gather[28*p +: 28];
      g_view = merge_view(g_view, g_h2_debit & (h2_debit_plane == p[2:0]), h2_debit_credit, g_h2_update & (h2_update_plane == p[2:0]), h2_update_fields[3:1], h2_update_record[31:4]);
      g_view = merge_view(g_view, g_h1_debit & (h1_debit_plane == p[2:0]), h1_debit_credit, g_h1_update & (h1_update_plane == p[2:0]), h1_update_fields[3:1], h1_update_record[31:4]);
      g_view = merge_view(g_view, g_w_same & w_taken[p], w_credit, g_u_same & u_valid & (u_plane == p[2:0]), u_fields[3:1], u_record[31:4]);
      g_merged[28*p +: 28] = g_view;
    end
  end

  wire lg_h2_debit = h2_debit_valid & (h2_debit_conn == lg_conn) & (h2_debit_plane == lg_plane);
  wire lg_h2_update = h2_update_valid & (h2_update_conn == lg_conn) & (h2_update_plane == lg_plane);
  wire lg_h1_debit = h1_debit_valid & (h1_debit_conn == lg_conn) & (h1_debit_plane == lg_plane);
  wire lg_h1_update = h1_update_valid & (h1_update_conn == lg_conn) & (h1_update_plane == lg_plane);
  wire lg_w_debit = w_taken[lg_plane] & (w_conn == lg_conn);
  wire lg_w_update = u_valid & (u_conn == lg_conn) & (u_plane == lg_plane);

  reg [31:0] lg_merged;

  always @(*) begin
    lg_merged = merge_record(lg_record, lg_h2_debit, h2_debit_credit, lg_h2_update, h2_update_fields, h2_update_record);
    lg_merged = merge_record(lg_merged, lg_h1_debit, h1_debit_credit, lg_h1_update, h1_update_fields, h1_update_record);
    lg_merged = merge_record(lg_merged, lg_w_debit, w_credit, lg_w_update, u_fields, u_record);
  end

  // S stage
  reg s_valid_reg;
  reg [3:0] s_entry_reg;
  reg [54:0] s_desc;
  reg [7:0] s_mask;
  reg s_macro;
  reg [8:0] s_debit;
  reg [223:0] s_view;
  reg ls_valid;
  reg [2:0] ls_kind;
  reg [2:0] ls_plane;
  reg [8:0] ls_conn;
  reg ls_shared;
  reg [31:0] ls_data;
  reg [31:0] ls_record;
  reg [16:0] ls_change;

  always @(posedge clk) begin
    if (rst) begin
      s_valid_reg <= 1'b0;
      ls_valid <= 1'b0;
    end else begin
      s_valid_reg <= g_valid;
      ls_valid <= lg_valid;
    end
  end

  always @(posedge clk) begin
    s_entry_reg <= g_entry;
    s_desc <= g_desc;
    s_mask <= g_mask;
    s_macro <= g_macro;
    s_debit <= g_debit;
    s_view <= g_merged;
    ls_kind <= lg_kind;
    ls_plane <= lg_plane;
    ls_conn <= lg_conn;
    ls_shared <= lg_shared;
    ls_data <= lg_data;
    ls_record <= lg_merged;
    ls_change <= {1'b0, lg_data[15:0]} - {8'd0, g_debit};
  end

  assign s_valid = s_valid_reg;
  assign s_entry = s_entry_reg;

  // X stage registers, declared ahead of the S terms that compare against them
  reg x_valid_reg;
  reg [3:0] x_entry_reg;
  reg [54:0] x_desc;
  reg x_macro;
  reg [8:0] x_debit;
  reg x_same_previous;
  reg [7:0] x_base_ok;
  reg [7:0] x_credit_now;
  reg [7:0] x_credit_after;
  reg [7:0] x_space_now;
  reg [7:0] x_space_after;
  reg [7:0] x_update_hit;
  reg [7:0] x_combine;
  reg [7:0] x_pass_now;
  reg [7:0] x_pass_after;
  reg [7:0] x_hit_now;
  reg [7:0] x_hit_after;
  reg [127:0] x_credit_left;
  reg [127:0] x_chain_left;
  reg [15:0] x_update_left_alone;
  reg [15:0] x_update_left_joint;
  reg x_update_covers_alone;
  reg x_update_covers_joint;
  reg [63:0] x_beats;
  reg lx_valid;
  reg [2:0] lx_kind;
  reg [2:0] lx_plane;
  reg [8:0] lx_conn;
  reg lx_macro;
  reg [31:0] lx_data;
  reg [31:0] lx_record;
  reg [7:0] lx_debit_planes;
  reg lx_after_update;
  reg lx_use_update;
  reg [3:0] lx_fields;
  reg [31:0] lx_value;
  reg [63:0] lx_alone_choice;
  reg [63:0] lx_joint_choice;
  reg u_joint;

  wire [8:0] s_conn = s_desc[54:46];
  wire [8:0] x_conn = x_desc[54:46];

  // connection matches of S against X, W and the update, compared a cycle early
  // from the registers that load them
  reg s_x_same;
  reg s_w_same;
  reg s_u_same;

  always @(posedge clk) begin
    s_x_same <= s_conn == g_conn;
    s_w_same <= x_conn == g_conn;
    s_u_same <= lx_conn == g_conn;
  end

  wire s_same_previous = x_valid_reg & s_x_same;
  wire [9:0] debit_pair = {1'b0, x_debit} + {1'b0, s_debit};

  // S merge of the write at the edge after G
  // the credit is subtracted from each source before the pick, so the match
  // only drives the mux
  wire [16:0] w_left = {1'b0, w_credit} - {8'd0, s_debit};
  wire [16:0] w_chain = {1'b0, w_credit} - {7'd0, debit_pair};
  wire [16:0] u_left = {1'b0, u_record[31:16]} - {8'd0, s_debit};
  wire [16:0] u_chain = {1'b0, u_record[31:16]} - {7'd0, debit_pair};
  wire lx_writes_credit = lx_valid & ((lx_kind == KIND_ACK) | (lx_kind == KIND_WRITE) | ((lx_kind == KIND_LOSS) & (lx_data[15:0] != 16'd0)));
  wire s_next_update = lx_writes_credit & (lx_conn == s_conn);
  wire ls_adds_credit = (ls_kind == KIND_ACK) | (ls_kind == KIND_LOSS) | (ls_kind == KIND_WRITE);
  wire s_combine = ls_valid & ls_shared & ls_adds_credit & (ls_conn == s_conn);

  // ring slots and skid entries left per plane, and the tails
  reg [71:0] ring_free;
  reg [23:0] skid_free;
  reg [71:0] tail;

  wire [2:0] rotation = lfsr[2:0];
  wire [103:0] s_key;
  wire [7:0] s_base_ok;
  wire [7:0] s_credit_now;
  wire [7:0] s_credit_after;
  wire [7:0] s_space_now;
  wire [7:0] s_space_after;
  wire [7:0] s_update_hit;
  wire [7:0] s_combine_plane;
  wire [127:0] s_credit_left;
  wire [127:0] s_chain_left;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_score
      localparam [2:0] PLANE = g;
      wire write_debit = s_w_same & w_taken[g];
      wire write_update = s_u_same & u_valid & (u_plane == PLANE);
      wire [15:0] bank_credit = s_view[28*g+12 +: 16];
      wire [16:0] bank_left = {1'b0, bank_credit} - {8'd0, s_debit};
      wire [16:0] bank_chain = {1'b0, bank_credit} - {7'd0, debit_pair};
      wire [16:0] left = (write_update & u_fields[3]) ? u_left : write_debit ? w_left : bank_left;
      wire [16:0] chain = (write_update & u_fields[3]) ? u_chain : write_debit ? w_chain : bank_chain;
      wire [7:0] rtt = (write_update & u_fields[2]) ? u_record[15:8] : s_view[28*g+4 +: 8];
      wire [3:0] ecn = (write_update & u_fields[1]) ? u_record[7:4] : s_view[28*g +: 4];
      wire [2:0] state = plane_state[3*g +: 3];
      wire [8:0] cost = {1'b0, rtt} + ({5'd0, ecn} << ecn_shift);
      wire [2:0] place = PLANE - rotation;
      wire [8:0] ring = ring_free[9*g +: 9];
      wire [2:0] skid = skid_free[3*g +: 3];
      assign s_key[13*g +: 13] = {state == 3'd1, cost, place};
      assign s_base_ok[g] = (state[2:1] == 2'd0) & ~s_mask[g];
      assign s_credit_now[g] = ~left[16];
      assign s_credit_after[g] = s_same_previous ? ~chain[16] : ~left[16];
      assign s_space_now[g] = (ring != 9'd0) & (skid != 3'd0);
      assign s_space_after[g] = (ring[8:1] != 8'd0) & (skid[2:1] != 2'd0);
      assign s_update_hit[g] = s_next_update & (lx_plane == PLANE);
      assign s_combine_plane[g] = s_combine & (ls_plane == PLANE);
      assign s_credit_left[16*g +: 16] = left[15:0];
      assign s_chain_left[16*g +: 16] = chain[15:0];
    end
  endgenerate

  // pairwise key order, bit 8*a+b set when plane a beats plane b
  reg [63:0] s_beats;
  integer b;

  always @(*) begin
    s_beats = 64'd0;
    for (p = 0; p < 8; p = p + 1) begin
      for (b = p + 1; b < 8; b = b + 1) begin
        s_beats[8*p + b] = s_key[13*p +: 13] < s_key[13*b +: 13];
        s_beats[8*b + p] = ~s_beats[8*p + b];
      end
    end
  end

  // lane record merge at S
  reg ls_w_same;
  reg ls_u_same;

  always @(posedge clk) begin
    ls_w_same <= x_conn == lg_conn;
    ls_u_same <= (lx_conn == lg_conn) & (lx_plane == lg_plane);
  end

  wire ls_w_debit = ls_w_same & w_taken[ls_plane];
  wire ls_w_update = u_valid & ls_u_same;
  wire [31:0] ls_merged = merge_record(ls_record, ls_w_debit, w_credit, ls_w_update, u_fields, u_record);

  // lane credit for each base the event can meet at X
  // the bases are its own record, the debit of the descriptor now in X, and the
  // update now in X written alone or joint. X only selects, so the adders stay
  // off the one-cycle loop.
  wire [15:0] alone_credit;
  wire [15:0] joint_credit;
  wire [15:0] lane_debit_base;
  wire [63:0] ls_bases = {joint_credit, alone_credit, lane_debit_base, ls_merged[31:16]};
  reg [63:0] ls_alone_choice;
  reg [63:0] ls_joint_choice;

  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      ls_alone_choice[16*p +: 16] = credit_alone(ls_bases[16*p +: 16], ls_data[15:0]);
      ls_joint_choice[16*p +: 16] = credit_joint(ls_bases[16*p +: 16], ls_change);
    end
  end

  // credit left after the update now in X
  wire [15:0] s_update_left_alone = alone_credit - {7'd0, s_debit};
  wire [15:0] s_update_left_joint = joint_credit - {7'd0, s_debit};
  wire s_update_covers_alone = alone_credit >= {7'd0, s_debit};
  wire s_update_covers_joint = joint_credit >= {7'd0, s_debit};

  always @(posedge clk) begin
    if (rst) begin
      x_valid_reg <= 1'b0;
      lx_valid <= 1'b0;
    end else begin
      x_valid_reg <= s_valid_reg;
      lx_valid <= ls_valid;
    end
  end

  always @(posedge clk) begin
    x_entry_reg <= s_entry_reg;
    x_desc <= s_desc;
    x_macro <= s_macro;
    x_debit <= s_debit;
    x_same_previous <= s_same_previous;
    x_base_ok <= s_base_ok;
    x_credit_now <= s_credit_now;
    x_credit_after <= s_credit_after;
    x_space_now <= s_space_now;
    x_space_after <= s_space_after;
    x_update_hit <= s_update_hit;
    x_combine <= s_combine_plane;
    x_pass_now <= s_base_ok & ~s_update_hit & s_credit_now & s_space_now;
    x_pass_after <= s_base_ok & ~s_update_hit & s_credit_after & s_space_after;
    x_hit_now <= s_base_ok & s_update_hit & s_space_now;
    x_hit_after <= s_base_ok & s_update_hit & s_space_after;
    x_credit_left <= s_credit_left;
    x_chain_left <= s_chain_left;
    x_update_left_alone <= s_update_left_alone;
    x_update_left_joint <= s_update_left_joint;
    x_update_covers_alone <= s_update_covers_alone;
    x_update_covers_joint <= s_update_covers_joint;
    x_beats <= s_beats;
    lx_kind <= ls_kind;
    lx_plane <= ls_plane;
    lx_conn <= ls_conn;
    lx_macro <= ^ls_conn;
    lx_data <= ls_data;
    lx_record <= ls_merged;
    lx_debit_planes <= (x_valid_reg & (x_conn == ls_conn)) ? (8'd1 << ls_plane) : 8'd0;
    lx_after_update <= lx_valid & (lx_kind != KIND_READ) & (lx_conn == ls_conn) & (lx_plane == ls_plane);
    lx_use_update <= lx_valid & (lx_kind != KIND_READ) & (lx_conn == ls_conn) & (lx_plane == ls_plane) & lx_fields[3];
    lx_alone_choice <= ls_alone_choice;
    lx_joint_choice <= ls_joint_choice;
  end

  assign x_valid = x_valid_reg;
  assign x_entry = x_entry_reg;

  // X stage, late eligibility from the previous decision
  wire [7:0] previous = w_taken;
  wire update_covers = u_joint ? x_update_covers_joint : x_update_covers_alone;
  wire [7:0] eligible_now = x_pass_now | (x_hit_now & {8{update_covers}});
  wire [7:0] eligible_after = x_pass_after | (x_hit_after & {8{update_covers}});
  wire [7:0] eligible = {8{x_valid_reg}} & ((previous & eligible_after) | (~previous & eligible_now));

  // the wake term is off the loop and keeps the plain form
  wire [7:0] credit_ok = (x_update_hit & {8{update_covers}}) | (~x_update_hit & previous & x_credit_after) | (~x_update_hit & ~previous & x_credit_now);
  wire [7:0] space_ok = (previous & x_space_after) | (~previous & x_space_now);
  wire [7:0] space_only = {8{x_valid_reg}} & x_base_ok & credit_ok & ~space_ok;

  // flat argmax
  reg [7:0] win;

  always @(*) begin
    for (p = 0; p < 8; p = p + 1) begin
      win[p] = eligible[p];
      for (b = 0; b < 8; b = b + 1) begin
        if ((b != p) & eligible[b] & ~x_beats[8*p + b])
          win[p] = 1'b0;
      end
    end
  end

  wire order_block = x_block_base | (x_block_if_prev_parked & ~w_debit_valid);
  wire dispatch = (eligible != 8'd0) & ~order_block;
  wire [7:0] taken = win & {8{~order_block}};

  // lane record merge at X and its update
  wire lx_w_debit = (lx_debit_planes & w_taken) != 8'd0;
  wire [31:0] lx_base = merge_record(lx_record, lx_w_debit, w_credit, lx_after_update & u_valid, u_fields, u_record);

  // the debit match picks last, the other choices are settled from older registers
  wire lx_debit_pick = ~lx_use_update & (lx_kind != KIND_WRITE) & lx_w_debit;
  wire [15:0] alone_early = (lx_kind == KIND_WRITE) ? lx_data[31:16] : lx_use_update ? lx_alone_choice[16*{1'b1, u_joint} +: 16] : lx_alone_choice[15:0];
  wire [15:0] joint_early = (lx_kind == KIND_WRITE) ? lx_data[31:16] : lx_use_update ? lx_joint_choice[16*{1'b1, u_joint} +: 16] : lx_joint_choice[15:0];
  assign alone_credit = lx_debit_pick ? lx_alone_choice[31:16] : alone_early;
  assign joint_credit = lx_debit_pick ? lx_joint_choice[31:16] : joint_early;
  wire joint = dispatch & ((x_combine & win) != 8'd0);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [8:0] rtt_sum = {1'b0, lx_base[15:8]} + {1'b0, lx_data[7:0]} + 9'd1;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0] ecn_now = lx_base[7:4];
  wire [3:0] ecn_up = (ecn_now == 4'hf) ? ecn_now : ecn_now + 4'd1;
  wire [3:0] ecn_down = (ecn_now == 4'h0) ? ecn_now : ecn_now - 4'd1;
  wire [3:0] loss_now = lx_base[3:0];
  wire [3:0] loss_up = (loss_now == 4'hf) ? loss_now : loss_now + 4'd1;

  always @(*) begin
    lx_value = lx_base;
    lx_fields = 4'b0000;
    case (lx_kind)
      KIND_ACK: begin
        lx_fields = 4'b1000;
        lx_value[31:16] = joint ? joint_credit : alone_credit;
      end
      KIND_ECN: begin
        lx_fields = 4'b0010;
        lx_value[7:4] = lx_data[0] ? ecn_up : ecn_down;
      end
      KIND_RTT: begin
        lx_fields = 4'b0100;
        lx_value[15:8] = rtt_sum[8:1];
      end
      KIND_LOSS: begin
        lx_fields = {lx_data[15:0] != 16'd0, 3'b001};
        lx_value[31:16] = joint ? joint_credit : alone_credit;
        lx_value[3:0] = loss_up;
      end
      KIND_WRITE: begin
        lx_fields = 4'b1111;
        lx_value = lx_data;
      end
      default: begin
        lx_fields = 4'b0000;
      end
    endcase
  end

  assign result_valid = lx_valid & lx_kind[2];
  assign result = lx_base;

  // debit of the chosen plane
  // a row-shared event on the chosen record is applied after the debit and
  // lands in the same masked write
  wire [15:0] update_left = u_joint ? x_update_left_joint : x_update_left_alone;

  reg [127:0] plane_left;
  reg [15:0] credit_out;
  reg [8:0] tag;
  reg [2:0] plane_out;

  always @(*) begin
    for (p = 0; p < 8; p = p + 1) begin
      if (x_combine[p])
        plane_left[16*p +: 16] = joint_credit;
      else if (x_update_hit[p])
        plane_left[16*p +: 16] = update_left;
      else if (previous[p] & x_same_previous)
        plane_left[16*p +: 16] = x_chain_left[16*p +: 16];
      else
        plane_left[16*p +: 16] = x_credit_left[16*p +: 16];
    end
  end

  // lane base from the X debit, with the joint credit entering at the last mux
  wire [15:0] lane_chain_left = x_chain_left[16*ls_plane +: 16];
  wire [15:0] lane_credit_left = x_credit_left[16*ls_plane +: 16];
  wire [15:0] lane_rest = x_update_hit[ls_plane] ? update_left : (previous[ls_plane] & x_same_previous) ? lane_chain_left : lane_credit_left;
  assign lane_debit_base = x_combine[ls_plane] ? joint_credit : lane_rest;

  always @(*) begin
    credit_out = 16'd0;
    tag = 9'd0;
    plane_out = 3'd0;
    for (p = 0; p < 8; p = p + 1) begin
      if (win[p]) begin
        credit_out = credit_out | plane_left[16*p +: 16];
        tag = tag | tail[9*p +: 9];
        plane_out = plane_out | p[2:0];
      end
    end
  end

  // W stage
  always @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_dispatched <= 1'b0;
      w_taken <= 8'd0;
      debit_enable <= 8'd0;
      w_space_wake <= 1'b0;
      u_valid <= 1'b0;
      update_enable <= 8'd0;
    end else begin
      w_valid <= x_valid_reg;
      w_dispatched <= x_valid_reg & dispatch;
      w_taken <= taken;
      debit_enable <= (x_valid_reg & dispatch) ? win : 8'd0;
      w_space_wake <= x_valid_reg & ~dispatch & (space_only != 8'd0);
      u_valid <= lx_valid & (lx_fields != 4'd0);
      update_enable <= (lx_valid & (lx_fields != 4'd0)) ? (8'd1 << lx_plane) : 8'd0;
    end
  end

  always @(posedge clk) begin
    w_entry <= x_entry_reg;
    w_plane <= plane_out;
    w_word <= {tag, x_desc};
    w_macro <= x_macro;
    w_credit <= credit_out;
    u_plane <= lx_plane;
    u_conn <= lx_conn;
    u_macro <= lx_macro;
    u_fields <= lx_fields;
    u_record <= lx_value;
    u_joint <= joint;
  end

  // the bank write enables have registers of their own, away from the selection's
  // loads, because they drive the write-back bus across the die. debit_enable has
  // other input logic than w_taken, so synthesis keeps the two apart.
  assign debit_en = debit_enable;
  assign debit_macro = w_macro;
  assign debit_row = w_conn[7:1];
  assign debit_half = w_conn[0];
  assign debit_credit = w_credit;
  assign update_en = update_enable;
  assign update_macro = u_macro;
  assign update_row = u_conn[7:1];
  assign update_half = u_conn[0];
  assign update_fields = u_fields;
  assign update_record = u_record;

  always @(posedge clk) begin
    if (rst)
      credit_wake <= 1'b0;
    else
      credit_wake <= u_valid & u_fields[3];
  end

  always @(posedge clk) begin
    credit_wake_conn <= u_conn;
  end

  // reservations and tails
  // both next counts are formed ahead of the late taken bit
  reg [71:0] ring_keep;
  reg [71:0] ring_take;
  reg [23:0] skid_keep;
  reg [23:0] skid_take;

  always @(*) begin
    for (p = 0; p < 8; p = p + 1) begin
      ring_keep[9*p +: 9] = ring_free[9*p +: 9] + {8'd0, tr_retire[p]};
      ring_take[9*p +: 9] = ring_free[9*p +: 9] - {8'd0, ~tr_retire[p]};
      skid_keep[3*p +: 3] = skid_free[3*p +: 3] + {2'd0, disp_free[p]};
      skid_take[3*p +: 3] = skid_free[3*p +: 3] - {2'd0, ~disp_free[p]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (p = 0; p < 8; p = p + 1) begin
        ring_free[9*p +: 9] <= 9'd256;
        skid_free[3*p +: 3] <= SKID_DEPTH[2:0];
        tail[9*p +: 9] <= 9'd0;
      end
    end else begin
      for (p = 0; p < 8; p = p + 1) begin
        ring_free[9*p +: 9] <= taken[p] ? ring_take[9*p +: 9] : ring_keep[9*p +: 9];
        skid_free[3*p +: 3] <= taken[p] ? skid_take[3*p +: 3] : skid_keep[3*p +: 3];
        if (taken[p])
          tail[9*p +: 9] <= tail[9*p +: 9] + 9'd1;
      end
    end
  end

endmodule
