// The allocator walks the waves in sequence order and gives each one its final word address
// from its buffer's running counter. Each cycle it picks up to four waves of one aligned slot
// group that share a buffer, then reads, advances and writes back that buffer's counter in the
// next cycle, where it also checks draw and primitive order. Offsets, clipping against the buffer
// size and the address add follow in two more stages, after which the group's entries land in
// the 16-entry table that retire reads.
module oau_allocator #(
  parameter int NUM_BUFFERS = 8
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      start_valid,
  input  logic [7:0]                start_seq,

  input  logic [63:0]               slot_valid,
  input  logic [64*5-1:0]           slot_buffer,
  input  logic [64*7-1:0]           slot_count,
  input  logic [64*16-1:0]          slot_draw,
  input  logic [64*16-1:0]          slot_prim,
  input  logic [63:0]               slot_headless,

  input  logic [7:0]                retire_seq,
  output logic [7:0]                alloc_seq,
  input  logic [3:0]                alloc_read_index,
  output logic [45:0]               alloc_word_addr,
  output logic [6:0]                alloc_kept,

  // base bits [1:0] go unused because the table holds word addresses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BUFFERS*48-1:0] buffer_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_BUFFERS*32-1:0] buffer_size,
  input  logic [NUM_BUFFERS*32-1:0] buffer_counter,
  input  logic [NUM_BUFFERS-1:0]    buffer_enable,
  input  logic                      buffer_write_busy,
  output logic                      counter_update,
  output logic [4:0]                counter_update_index,
  output logic [31:0]               counter_update_value,
  output logic [NUM_BUFFERS-1:0]    overflow_set,

  output logic                      error_valid,
  output logic [3:0]                error_kind,
  output logic [7:0]                error_seq
);

  localparam logic [3:0] KIND_BUFFER = 4'd6;
  localparam logic [3:0] KIND_ORDER = 4'd7;

  // select pointer and group
  logic [7:0]  select_seq;
  logic [15:0] member_group_onehot;
  logic [15:0] field_group_onehot;

  // order history
  logic        history_valid;
  logic [15:0] history_draw;
  logic [15:0] history_prim;

  // counter loop stage
  logic                   loop_valid;
  logic [NUM_BUFFERS-1:0] loop_select;
  logic [4:0]             loop_buffer;
  logic [8:0]             loop_total;
  logic [6:0]             loop_count [4];
  logic [3:0]             loop_taken;
  logic [1:0]             loop_start;
  logic [15:0]            loop_draw [4];
  logic [15:0]            loop_prim [4];
  logic                   loop_headless;
  logic [5:0]             loop_seq_high;

  // offset and clip stage
  logic        clip_valid;
  logic [31:0] clip_counter;
  logic [31:0] clip_size;
  logic [45:0] clip_base;
  logic [8:0]  clip_total;
  logic [6:0]  clip_count [4];
  logic [7:0]  clip_prefix [4];
  logic [3:0]  clip_taken;
  logic [3:0]  clip_order;
  logic        clip_buffer_live;
  logic        clip_headless;
  logic [4:0]  clip_buffer;
  logic [5:0]  clip_seq_high;

  // address stage
  logic        address_valid;
  logic [45:0] address_base;
  logic [7:0]  address_prefix [4];
  logic [6:0]  address_kept [4];
  logic [3:0]  address_taken;
  logic [5:0]  address_seq_high;

  // allocation table
  logic [45:0] table_word_addr [16];
  logic [6:0]  table_kept [16];

  // pending errors
  logic       buffer_pending_valid;
  logic [7:0] buffer_pending_seq;
  logic       order_pending_valid;
  logic [7:0] order_pending_seq;

  // slot pairs
  // Whether a slot may follow the slot before it in a group, and whether its buffer is usable,
  // do not depend on the select pointer, so we work them out for every slot beside the group
  // select instead of after it.
  logic [31:0] enable_wide;
  logic [63:0] slot_usable;
  logic [63:0] slot_joins;

  assign enable_wide = 32'(buffer_enable);

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      slot_usable[s] = (6'(slot_buffer[s*5 +: 5]) < 6'(NUM_BUFFERS)) && enable_wide[slot_buffer[s*5 +: 5]];
    end

    slot_joins[0] = 1'b0;
    for (int s = 1; s < 64; s++) begin
      slot_joins[s] = (s % 4 != 0) && !slot_headless[s] && !slot_headless[s-1]
                      && (slot_buffer[s*5 +: 5] == slot_buffer[(s-1)*5 +: 5]);
    end
  end

  // group select: slot fields of the aligned group
  // Two one-hot copies of the group pick the slot fields. One serves only the membership bits
  // and the counts, so the wide buffer, draw and primitive muxes stay off its fanout.
  logic [1:0]  select_start;
  logic        position_valid [4];
  logic        position_usable [4];
  logic        position_joins [4];
  logic [6:0]  position_count [4];
  logic [4:0]  position_buffer [4];
  logic [15:0] position_draw [4];
  logic [15:0] position_prim [4];
  logic [7:0]  position_age [4];
  logic        position_headless [4];

  assign select_start = select_seq[1:0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      position_valid[p] = 1'b0;
      position_usable[p] = 1'b0;
      position_joins[p] = 1'b0;
      position_count[p] = 7'd0;
      position_buffer[p] = 5'd0;
      position_draw[p] = 16'd0;
      position_prim[p] = 16'd0;
      position_headless[p] = 1'b0;
      for (int g = 0; g < 16; g++) begin
        if (member_group_onehot[g]) begin
          position_valid[p] = position_valid[p] | slot_valid[4*g + p];
          position_usable[p] = position_usable[p] | slot_usable[4*g + p];
          position_joins[p] = position_joins[p] | slot_joins[4*g + p];
          position_count[p] = position_count[p] | slot_count[(4*g + p)*7 +: 7];
        end
        if (field_group_onehot[g]) begin
          position_buffer[p] = position_buffer[p] | slot_buffer[(4*g + p)*5 +: 5];
          position_draw[p] = position_draw[p] | slot_draw[(4*g + p)*16 +: 16];
          position_prim[p] = position_prim[p] | slot_prim[(4*g + p)*16 +: 16];
          position_headless[p] = position_headless[p] | slot_headless[4*g + p];
        end
      end
      position_age[p] = {select_seq[7:2], 2'(p)} - retire_seq;
    end
  end

  // group select: lead wave and its buffer
  logic [4:0] lead_buffer;
  logic       lead_usable;

  assign lead_buffer = position_buffer[select_start];
  assign lead_usable = position_usable[select_start];

  // group select: members and total
  logic [3:0]             taken;
  logic [6:0]             taken_count [4];
  logic [8:0]             run_sum;
  logic [8:0]             run_total [4][4];
  logic [8:0]             select_total;
  logic [1:0]             select_last;
  logic [NUM_BUFFERS-1:0] select_onehot;

  // A lead wave to an unusable buffer takes no followers, so each such wave gets its own
  // group and its own BUFFER report. A wave closed before its header arrived has no tags,
  // so it too goes alone, and is left out of the order check and the order history. A
  // follower only has to join the wave before it, because equal buffers chain back to the lead.
  always_comb begin
    taken[0] = (select_start == 2'd0) && position_valid[0] && (position_age[0][7:4] == 4'd0);
    for (int p = 1; p < 4; p++) begin
      if (2'(p) == select_start) begin
        taken[p] = position_valid[p] && (position_age[p][7:4] == 4'd0);
      end else begin
        taken[p] = (2'(p) > select_start) && taken[p-1] && lead_usable && position_joins[p]
                   && position_valid[p] && (position_age[p][7:4] == 4'd0);
      end
    end

    for (int p = 0; p < 4; p++) begin
      taken_count[p] = taken[p] ? position_count[p] : 7'd0;
    end

    // We sum every run of positions while membership is still being decided and pick the
    // group's total by its first and last position, which keeps the adder off the stage's end.
    for (int f = 0; f < 4; f++) begin
      run_sum = 9'd0;
      for (int l = 0; l < 4; l++) begin
        if (l >= f) begin
          run_sum = run_sum + 9'(position_count[l]);
        end
        run_total[f][l] = run_sum;
      end
    end

    select_last = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (taken[p]) begin
        select_last = 2'(p);
      end
    end
    select_total = run_total[select_start][select_last];

    for (int b = 0; b < NUM_BUFFERS; b++) begin
      select_onehot[b] = (lead_buffer == 5'(b));
    end
  end

  // group hand-off to the loop
  logic loop_advance;
  logic loop_free;
  logic select_take;

  assign loop_advance = loop_valid && !buffer_write_busy;
  assign loop_free = !loop_valid || !buffer_write_busy;
  assign select_take = taken[select_start] && loop_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_seq <= 8'd0;
      member_group_onehot <= 16'd1;
      field_group_onehot <= 16'd1;
    end else if (start_valid) begin
      select_seq <= start_seq;
      member_group_onehot <= 16'd1 << start_seq[5:2];
      field_group_onehot <= 16'd1 << start_seq[5:2];
    end else if (select_take) begin
      select_seq <= {select_seq[7:2], select_last} + 8'd1;
      if (taken[3]) begin
        member_group_onehot <= {member_group_onehot[14:0], member_group_onehot[15]};
        field_group_onehot <= {field_group_onehot[14:0], field_group_onehot[15]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_valid <= 1'b0;
    end else if (start_valid) begin
      loop_valid <= 1'b0;
    end else if (loop_free) begin
      loop_valid <= taken[select_start];
    end
  end

  // The loop registers load whenever the stage is free, group or not, since nothing reads them
  // while loop_valid is low. That keeps the membership decision off their enables.
  always_ff @(posedge clk) begin
    if (reset) begin
      loop_select <= '0;
      loop_buffer <= 5'd0;
      loop_total <= 9'd0;
      loop_taken <= 4'd0;
      loop_start <= 2'd0;
      loop_headless <= 1'b0;
      loop_seq_high <= 6'd0;
      for (int p = 0; p < 4; p++) begin
        loop_count[p] <= 7'd0;
        loop_draw[p] <= 16'd0;
        loop_prim[p] <= 16'd0;
      end
    end else if (loop_free) begin
      loop_select <= select_onehot;
      loop_buffer <= lead_buffer;
      loop_total <= select_total;
      loop_taken <= taken;
      loop_start <= select_start;
      loop_headless <= position_headless[select_start];
      loop_seq_high <= select_seq[7:2];
      for (int p = 0; p < 4; p++) begin
        loop_count[p] <= taken_count[p];
        loop_draw[p] <= position_draw[p];
        loop_prim[p] <= position_prim[p];
      end
    end
  end

  // counter loop
  logic [31:0] counter_selected;
  logic [31:0] size_selected;
  logic [45:0] base_selected;
  logic        buffer_live;
  logic [9:0]  counter_low_sum;
  logic [22:0] counter_high_next;
  logic        counter_high_full;

  always_comb begin
    counter_selected = 32'd0;
    size_selected = 32'd0;
    base_selected = 46'd0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (loop_select[b]) begin
        counter_selected = counter_selected | buffer_counter[b*32 +: 32];
        size_selected = size_selected | buffer_size[b*32 +: 32];
        base_selected = base_selected | buffer_base[b*48+2 +: 46];
      end
    end
  end

  assign buffer_live = |(loop_select & buffer_enable);

  // The total is at most 256, so we add it to the low nine bits only and build the upper
  // increment and the saturation test beside that add instead of after it.
  assign counter_low_sum = {1'b0, counter_selected[8:0]} + {1'b0, loop_total};
  assign counter_high_next = counter_selected[31:9] + 23'd1;
  assign counter_high_full = &counter_selected[31:9];

  assign counter_update = loop_advance && buffer_live && (loop_total != 9'd0);
  assign counter_update_index = loop_buffer;

  always_comb begin
    if (!counter_low_sum[9]) begin
      counter_update_value = {counter_selected[31:9], counter_low_sum[8:0]};
    end else if (counter_high_full) begin
      counter_update_value = 32'hFFFF_FFFF;
    end else begin
      counter_update_value = {counter_high_next, counter_low_sum[8:0]};
    end
  end

  // order check
  // The check runs beside the counter loop, against the history of the groups that left the
  // loop before this one.
  logic [15:0] previous_draw [4];
  logic [15:0] previous_prim [4];
  logic [3:0]  previous_known;
  logic [15:0] draw_step [4];
  logic [15:0] prim_step [4];
  logic [3:0]  loop_order;
  logic [1:0]  loop_last;

  always_comb begin
    previous_draw[0] = history_draw;
    previous_prim[0] = history_prim;
    previous_known[0] = history_valid;
    for (int p = 1; p < 4; p++) begin
      if (2'(p) == loop_start) begin
        previous_draw[p] = history_draw;
        previous_prim[p] = history_prim;
        previous_known[p] = history_valid;
      end else begin
        previous_draw[p] = loop_draw[p-1];
        previous_prim[p] = loop_prim[p-1];
        previous_known[p] = 1'b1;
      end
    end

    for (int p = 0; p < 4; p++) begin
      draw_step[p] = loop_draw[p] - previous_draw[p];
      prim_step[p] = loop_prim[p] - previous_prim[p];
      loop_order[p] = loop_taken[p] && !loop_headless && previous_known[p]
                      && (draw_step[p][15] || ((draw_step[p] == 16'd0) && prim_step[p][15]));
    end

    loop_last = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (loop_taken[p]) begin
        loop_last = 2'(p);
      end
    end
  end

  // order history
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= 1'b0;
      history_draw <= 16'd0;
      history_prim <= 16'd0;
    end else if (start_valid) begin
      history_valid <= 1'b0;
    end else if (loop_advance && !loop_headless) begin
      history_valid <= 1'b1;
      history_draw <= loop_draw[loop_last];
      history_prim <= loop_prim[loop_last];
    end
  end

  // prefix of each position within the group
  logic [7:0] loop_prefix [4];

  assign loop_prefix[0] = 8'd0;
  assign loop_prefix[1] = 8'(loop_count[0]);
  assign loop_prefix[2] = 8'(loop_count[0]) + 8'(loop_count[1]);
  assign loop_prefix[3] = 8'(loop_count[0]) + 8'(loop_count[1]) + 8'(loop_count[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      clip_valid <= 1'b0;
      clip_counter <= 32'd0;
      clip_size <= 32'd0;
      clip_base <= 46'd0;
      clip_total <= 9'd0;
      clip_taken <= 4'd0;
      clip_order <= 4'd0;
      clip_buffer_live <= 1'b0;
      clip_headless <= 1'b0;
      clip_buffer <= 5'd0;
      clip_seq_high <= 6'd0;
      for (int p = 0; p < 4; p++) begin
        clip_count[p] <= 7'd0;
        clip_prefix[p] <= 8'd0;
      end
    end else begin
      clip_valid <= loop_advance && !start_valid;
      if (loop_advance) begin
        clip_counter <= counter_selected;
        clip_size <= size_selected;
        clip_base <= base_selected;
        clip_total <= loop_total;
        clip_taken <= loop_taken;
        clip_order <= loop_order;
        clip_buffer_live <= buffer_live;
        clip_headless <= loop_headless;
        clip_buffer <= loop_buffer;
        clip_seq_high <= loop_seq_high;
        for (int p = 0; p < 4; p++) begin
          clip_count[p] <= loop_count[p];
          clip_prefix[p] <= loop_prefix[p];
        end
      end
    end
  end

  // offsets and clipping
  // Offsets stay 33 bits wide so that a saturated counter still compares past the size
  // instead of wrapping back into it.
  logic [32:0] offset [5];
  logic [3:0]  past_size;
  logic [3:0]  fits;
  logic [6:0]  kept [4];
  logic        group_overflow;
  logic [45:0] clip_base_offset;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offset[p] = {1'b0, clip_counter} + 33'(clip_prefix[p]);
    end
    offset[4] = {1'b0, clip_counter} + 33'(clip_total);

    for (int p = 0; p < 4; p++) begin
      past_size[p] = offset[p] >= {1'b0, clip_size};
      fits[p] = offset[p+1] <= {1'b0, clip_size};
      if (!clip_buffer_live || past_size[p]) begin
        kept[p] = 7'd0;
      end else if (fits[p]) begin
        kept[p] = clip_count[p];
      end else begin
        kept[p] = clip_size[6:0] - offset[p][6:0];
      end
    end

    // A group drops records only when it carries some and its end lies past the size
    group_overflow = clip_buffer_live && (clip_total != 9'd0) && (offset[4] > {1'b0, clip_size});
  end

  assign clip_base_offset = clip_base + 46'(clip_counter);

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_set <= '0;
    end else begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        overflow_set[b] <= clip_valid && group_overflow && (clip_buffer == 5'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_base <= 46'd0;
      address_taken <= 4'd0;
      address_seq_high <= 6'd0;
      for (int p = 0; p < 4; p++) begin
        address_prefix[p] <= 8'd0;
        address_kept[p] <= 7'd0;
      end
    end else begin
      address_valid <= clip_valid && !start_valid;
      if (clip_valid) begin
        address_base <= clip_base_offset;
        address_taken <= clip_taken;
        address_seq_high <= clip_seq_high;
        for (int p = 0; p < 4; p++) begin
          address_prefix[p] <= clip_prefix[p];
          address_kept[p] <= kept[p];
        end
      end
    end
  end

  // error reports
  // An ORDER and a BUFFER error can arrive together, and later groups can bring more, so we
  // keep the oldest unreported wave of each kind and report the older of the two each cycle.
  // A younger wave of a kind already waiting adds nothing that software can see.
  logic [3:0] buffer_error;
  logic [3:0] order_error;
  logic [1:0] buffer_error_position;
  logic [1:0] order_error_position;
  logic       buffer_candidate;
  logic [7:0] buffer_candidate_seq;
  logic       order_candidate;
  logic [7:0] order_candidate_seq;
  // only the sign of the distance is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] candidate_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       report_order;

  assign buffer_error = clip_valid && !clip_buffer_live && !clip_headless ? clip_taken : 4'd0;
  assign order_error = clip_valid ? clip_order : 4'd0;

  always_comb begin
    buffer_error_position = 2'd0;
    order_error_position = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (buffer_error[p]) begin
        buffer_error_position = 2'(p);
      end
      if (order_error[p]) begin
        order_error_position = 2'(p);
      end
    end
  end

  assign buffer_candidate = buffer_pending_valid || (buffer_error != 4'd0);
  assign buffer_candidate_seq = buffer_pending_valid ? buffer_pending_seq : {clip_seq_high, buffer_error_position};
  assign order_candidate = order_pending_valid || (order_error != 4'd0);
  assign order_candidate_seq = order_pending_valid ? order_pending_seq : {clip_seq_high, order_error_position};
  assign candidate_distance = order_candidate_seq - buffer_candidate_seq;
  assign report_order = order_candidate && (!buffer_candidate || candidate_distance[7]);

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      error_kind <= 4'd0;
      error_seq <= 8'd0;
      buffer_pending_valid <= 1'b0;
      buffer_pending_seq <= 8'd0;
      order_pending_valid <= 1'b0;
      order_pending_seq <= 8'd0;
    end else begin
      error_valid <= buffer_candidate || order_candidate;
      error_kind <= report_order ? KIND_ORDER : KIND_BUFFER;
      error_seq <= report_order ? order_candidate_seq : buffer_candidate_seq;
      buffer_pending_valid <= buffer_candidate && report_order;
      buffer_pending_seq <= buffer_candidate_seq;
      order_pending_valid <= order_candidate && !report_order;
      order_pending_seq <= order_candidate_seq;
    end
  end

  // final word addresses
  logic [45:0] word_addr [4];
  logic [1:0]  address_last;

  always_comb begin
    address_last = 2'd0;
    for (int p = 0; p < 4; p++) begin
      word_addr[p] = address_base + 46'(address_prefix[p]);
      if (address_taken[p]) begin
        address_last = 2'(p);
      end
    end
  end

  // allocation table and pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_seq <= 8'd0;
      for (int e = 0; e < 16; e++) begin
        table_word_addr[e] <= 46'd0;
        table_kept[e] <= 7'd0;
      end
    end else begin
      if (start_valid) begin
        alloc_seq <= start_seq;
      end else if (address_valid) begin
        alloc_seq <= {address_seq_high, address_last} + 8'd1;
      end
      for (int e = 0; e < 16; e++) begin
        if (address_valid && address_taken[e % 4] && (address_seq_high[1:0] == 2'(e / 4))) begin
          table_word_addr[e] <= word_addr[e % 4];
          table_kept[e] <= address_kept[e % 4];
        end
      end
    end
  end

  assign alloc_word_addr = table_word_addr[alloc_read_index];
  assign alloc_kept = table_kept[alloc_read_index];

endmodule
