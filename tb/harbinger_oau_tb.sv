`timescale 1ns/1ps

module harbinger_oau_tb;

  import oau_ref_model::*;

  localparam bit [5:0] NODE_ID = 6'd5;
  localparam bit [5:0] MASTER_ID = 6'd0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 160.0;

  // Resets change a little after the clock edge. Verilator applies a non-blocking write from a
  // resumed initial process before the edge's always blocks run, so at the edge itself the
  // monitors would see the new reset with the old outputs.
  localparam real RESET_SKEW_NS = 0.1;

  // clocks
  real core_period_ns;
  logic core_clk;
  logic ring_clk;

  initial begin
    core_period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at an odd offset so its edges never line up with the core clock's.
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic          core_rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          ab_valid = 1'b0;
  logic          ab_ready;
  logic [255:0]  ab_data = '0;
  logic [7:0]    ab_wave_seq = '0;
  logic [15:0]   ab_draw_seq = '0;
  logic [15:0]   ab_prim_seq = '0;
  logic [4:0]    ab_buffer = '0;
  logic [6:0]    ab_count = '0;
  logic [2:0]    ab_beat = '0;
  logic [7:0]    ab_retire_seq;
  logic          ab_retire_seq_valid;
  logic          l2_valid;
  logic          l2_ready = 1'b0;
  logic [47:0]   l2_addr;
  logic [511:0]  l2_data;
  logic [63:0]   l2_byte_en;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_ready;
  logic [63:0]   ring_in_flit = '0;
  logic          ring_out_valid;
  logic          ring_out_ready = 1'b0;
  logic [63:0]   ring_out_flit;
  logic [5:0]    ring_node_id = NODE_ID;

  harbinger_oau dut (
    .core_clk            (core_clk),
    .ring_clk            (ring_clk),
    .core_rst_n          (core_rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .ab_valid            (ab_valid),
    .ab_ready            (ab_ready),
    .ab_data             (ab_data),
    .ab_wave_seq         (ab_wave_seq),
    .ab_draw_seq         (ab_draw_seq),
    .ab_prim_seq         (ab_prim_seq),
    .ab_buffer           (ab_buffer),
    .ab_count            (ab_count),
    .ab_beat             (ab_beat),
    .ab_retire_seq       (ab_retire_seq),
    .ab_retire_seq_valid (ab_retire_seq_valid),
    .l2_valid            (l2_valid),
    .l2_ready            (l2_ready),
    .l2_addr             (l2_addr),
    .l2_data             (l2_data),
    .l2_byte_en          (l2_byte_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_flit        (ring_in_flit),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
    .ring_out_flit       (ring_out_flit),
    .ring_node_id        (ring_node_id)
  );

  // run state
  reference_model model;
  string test_name;
  int seed = 0;
  int failures = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  bit checks_on = '0;
  bit random_drive = '0;

  function automatic void fail(string message);
    failures++;
    $display("[%0.2f ns, cycle %0d] %s: FAIL %s", $realtime, cycle, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.2f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
  endfunction

  function automatic bit [255:0] random_beat();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int min_core_reset_cycles();
    return int'($ceil(RESET_MIN_NS / core_period_ns));
  endfunction

  function automatic int min_ring_reset_cycles();
    return int'($ceil(RESET_MIN_NS / RING_PERIOD_NS));
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("%s: watchdog after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // beat source

  typedef struct {
    bit [7:0] seq;
    bit [15:0] draw;
    bit [15:0] prim;
    bit [4:0] buffer;
    bit [6:0] count;
    bit [2:0] index;
    bit [255:0] data;
    bit credit;
    int ordinal;
  } beat_t;

  typedef struct {
    bit [7:0] seq;
    bit [15:0] draw;
    bit [15:0] prim;
    bit [4:0] buffer;
    bit [6:0] count;
  } wave_t;

  beat_t source_queue[$];
  beat_t source_beat = '{default: '0};
  bit source_presenting = '0;
  bit source_generating = '0;
  wave_t plan[$];
  bit plan_sent[$];
  int plan_next = 0;
  int plan_window = 1;
  int source_gap = 0;
  int source_wait = 0;
  longint beats_transferred = 0;
  longint source_idle_cycles = 0;
  longint first_beat_cycle[$];
  longint first_beat_total[$];
  longint first_beat_stalls[$];
  longint first_beat_idle[$];
  longint last_beat_cycle = 0;

  function automatic bit launchable(bit [7:0] seq);
    return ab_retire_seq_valid && 8'(seq - ab_retire_seq) < 64;
  endfunction

  function automatic void push_beat(bit [7:0] seq, bit [15:0] draw, bit [15:0] prim, bit [4:0] buffer,
                                    bit [6:0] count, int index, bit credit = 0, int ordinal = -1);
    beat_t item;
    item.seq = seq;
    item.draw = draw;
    item.prim = prim;
    item.buffer = buffer;
    item.count = count;
    item.index = 3'(index);
    item.data = random_beat();
    item.credit = credit;
    item.ordinal = ordinal;
    source_queue.push_back(item);
  endfunction

  function automatic void push_wave(wave_t wave, bit credit = 1, int ordinal = -1, int skip_beat = -1);
    int beats;
    beats = expected_beats(wave.count);
    for (int k = 0; k < beats; k++) begin
      if (k != skip_beat) push_beat(wave.seq, wave.draw, wave.prim, wave.buffer, wave.count, k, credit && k == 0, ordinal);
    end
  endfunction

  function automatic void plan_clear();
    plan.delete();
    plan_sent.delete();
    first_beat_cycle.delete();
    first_beat_total.delete();
    first_beat_stalls.delete();
    first_beat_idle.delete();
    plan_next = 0;
  endfunction

  function automatic void plan_add(bit [7:0] seq, bit [15:0] draw, bit [15:0] prim, bit [4:0] buffer, bit [6:0] count);
    wave_t wave;
    wave.seq = seq;
    wave.draw = draw;
    wave.prim = prim;
    wave.buffer = buffer;
    wave.count = count;
    plan.push_back(wave);
    plan_sent.push_back(1'b0);
    first_beat_cycle.push_back(-1);
    first_beat_total.push_back(-1);
    first_beat_stalls.push_back(-1);
    first_beat_idle.push_back(-1);
  endfunction

  // Pick a launchable wave among the oldest plan_window unsent ones.
  function automatic void pick_wave();
    int candidates[$];
    int choice;
    for (int o = plan_next; o < plan.size() && o < plan_next + plan_window; o++) begin
      if (!plan_sent[o] && launchable(plan[o].seq)) candidates.push_back(o);
    end
    if (candidates.size() == 0) return;
    choice = candidates[$urandom_range(candidates.size() - 1)];
    push_wave(plan[choice], 1, choice);
    plan_sent[choice] = 1'b1;
    while (plan_next < plan.size() && plan_sent[plan_next]) plan_next++;
  endfunction

  function automatic bit source_busy();
    return source_queue.size() > 0 || source_presenting || (source_generating && plan_next < plan.size());
  endfunction

  function automatic void source_flush();
    source_queue.delete();
    source_presenting = 0;
    source_generating = 0;
    plan_clear();
  endfunction

  always @(posedge core_clk) begin
    if (source_presenting && ab_valid && ab_ready) begin
      if (source_beat.ordinal >= 0 && source_beat.index == 0) begin
        first_beat_cycle[source_beat.ordinal] = cycle;
        first_beat_total[source_beat.ordinal] = beats_transferred;
        first_beat_stalls[source_beat.ordinal] = model.events[2];
        first_beat_idle[source_beat.ordinal] = source_idle_cycles;
      end
      beats_transferred++;
      last_beat_cycle = cycle;
      source_presenting = 0;
      source_wait = source_gap;
    end
    if (!source_presenting && source_wait > 0) begin
      source_wait--;
    end else if (!source_presenting) begin
      if (source_queue.size() == 0 && source_generating) pick_wave();
      if (source_queue.size() > 0 && (!source_queue[0].credit || launchable(source_queue[0].seq))) begin
        source_beat = source_queue.pop_front();
        source_presenting = 1;
      end
    end

    if (random_drive) begin
      ab_valid <= 1'($urandom);
      ab_data <= random_beat();
      {ab_wave_seq, ab_draw_seq, ab_prim_seq} <= {8'($urandom), $urandom};
      {ab_buffer, ab_count, ab_beat} <= 15'($urandom);
      scan_in <= 8'($urandom);
    end else begin
      ab_valid <= source_presenting;
      ab_data <= source_beat.data;
      ab_wave_seq <= source_beat.seq;
      ab_draw_seq <= source_beat.draw;
      ab_prim_seq <= source_beat.prim;
      ab_buffer <= source_beat.buffer;
      ab_count <= source_beat.count;
      ab_beat <= source_beat.index;
    end
  end

  // L2 sink

  int l2_ready_percent = 100;

  always @(posedge core_clk) begin
    if (random_drive) l2_ready <= 1'($urandom);
    else l2_ready <= $urandom_range(99) < l2_ready_percent;
  end

  // core-side monitor and scoreboard

  bit core_reset_flop = '0;
  int core_reset_low_samples = 0;
  int core_resets = 0;
  bit start_requested = '0;
  bit enable_requested = '0;
  bit start_pending = '0;
  bit close_pending = '0;
  bit [7:0] close_target = '0;
  int release_backlog = 0;
  bit [7:0] retire_last = '0;
  bit l2_hold = '0;
  bit [47:0] l2_hold_addr = '0;
  bit [511:0] l2_hold_data = '0;
  bit [63:0] l2_hold_byte_en = '0;
  bit probe_armed = '0;
  bit [7:0] probe_seq = '0;
  bit [2:0] probe_index = '0;
  bit [45:0] probe_word = '0;
  longint probe_start = 0;
  longint probe_end = 0;
  bit measure_stalls = '0;
  int stall_run = 0;
  int stall_run_longest = 0;
  int dropped_kind_count [9] = '{default: 0};

  // beats kept from the model until a race's order is known
  bit beat_hold = '0;
  beat_t held_beats[$];

  always @(posedge core_clk) begin
    string message;
    int kind;

    core_reset_flop <= !core_rst_n;

    // reset seen at the port
    if (!core_rst_n) begin
      if (core_reset_low_samples == 0) begin
        model.core_reset();
        core_resets++;
      end
      core_reset_low_samples++;
      start_requested = 0;
      enable_requested = 0;
      checks_on = 1;
    end else begin
      core_reset_low_samples = 0;
    end

    // port rules
    if (checks_on) begin
      if (!core_rst_n && ab_ready) fail("ab_ready high while core_rst_n is low");
      if (!core_rst_n && l2_valid) fail("l2_valid high while core_rst_n is low");
      if (!(start_requested && enable_requested)) begin
        if (ab_ready) fail("ab_ready high after a core reset before START_SEQ and enable were written");
        if (ab_retire_seq_valid && (core_rst_n || core_reset_low_samples > 2)) begin
          fail("ab_retire_seq_valid high after a core reset before START_SEQ and enable were written");
        end
      end
    end

    if (checks_on && core_rst_n && !core_reset_flop && !random_drive) begin
      // retire pointer
      if (ab_retire_seq != retire_last) begin
        if (start_pending) begin
          retire_last = ab_retire_seq;
        end else if (ab_retire_seq == 8'(retire_last + 1)) begin
          if (close_pending && !model.wave_complete(int'(retire_last[5:0]))) begin
            model.close_oldest(close_target);
            close_pending = 0;
          end
          if (model.alloc_hold) begin
            release_backlog++;
          end else begin
            message = model.release_wave(retire_last);
            if (message != "") fail(message);
          end
          retire_last = ab_retire_seq;
        end else begin
          fail($sformatf("ab_retire_seq moved from %0d to %0d", retire_last, ab_retire_seq));
          retire_last = ab_retire_seq;
        end
      end

      // beats
      if (ab_valid && ab_ready && beat_hold) begin
        held_beats.push_back('{seq: ab_wave_seq, draw: ab_draw_seq, prim: ab_prim_seq, buffer: ab_buffer, count: ab_count,
                               index: ab_beat, data: ab_data, credit: 1'b0, ordinal: -1});
      end else if (ab_valid && ab_ready) begin
        kind = model.beat(ab_wave_seq, ab_draw_seq, ab_prim_seq, ab_buffer, ab_count, ab_beat, ab_data);
        dropped_kind_count[kind]++;
        if (probe_armed && ab_wave_seq == probe_seq && ab_beat == probe_index) probe_start = cycle;
      end
      if (ab_valid && !ab_ready) model.events[2]++;
      if (!ab_valid) source_idle_cycles++;

      // L2 writes
      if (l2_hold && !(l2_valid && l2_addr == l2_hold_addr && l2_data == l2_hold_data && l2_byte_en == l2_hold_byte_en)) begin
        fail($sformatf("L2 write to %h changed or dropped before l2_ready", l2_hold_addr));
      end
      if (l2_valid && l2_ready) begin
        message = model.l2_write(l2_addr, l2_data, l2_byte_en);
        if (message != "") fail(message);
        model.events[4]++;
        if (probe_armed && probe_start >= 0 && l2_addr[47:6] == probe_word[45:4] && l2_byte_en[4 * probe_word[3:0]]) begin
          probe_end = cycle;
          probe_armed = 0;
        end
      end
      if (l2_valid && !l2_ready) model.events[5]++;
      l2_hold = l2_valid && !l2_ready;
      l2_hold_addr = l2_addr;
      l2_hold_data = l2_data;
      l2_hold_byte_en = l2_byte_en;
    end else begin
      retire_last = ab_retire_seq;
      l2_hold = 0;
    end

    if (measure_stalls) begin
      if (ab_valid && !ab_ready) begin
        stall_run++;
        if (stall_run > stall_run_longest) stall_run_longest = stall_run;
      end else begin
        stall_run = 0;
      end
    end
  end


  // ring master, node 0

  typedef enum int {OWN_IDLE, OWN_QUEUED, OWN_ACCEPTED, OWN_RESPONDED, OWN_LOST} own_state_t;

  bit [63:0] ring_queue[$];
  bit [63:0] ring_flit = '0;
  bit ring_presenting = '0;
  bit [63:0] forward_expect [64][$];
  int forwarded_checked = 0;
  int ring_background_percent = 0;
  int ring_out_ready_percent = 100;
  own_state_t own_state = OWN_IDLE;
  bit [63:0] own_request = '0;
  bit [63:0] own_response = '0;

  function automatic bit [63:0] background_flit();
    bit [5:0] destination;
    bit [5:0] source;
    bit [1:0] kind;
    do destination = 6'($urandom); while (destination == NODE_ID);
    do source = 6'($urandom); while (source == NODE_ID);
    kind = 2'($urandom);
    // Responses addressed to this node are forwarded, not consumed.
    if ($urandom_range(3) == 0) begin
      destination = NODE_ID;
      kind = 2'd2 + 2'($urandom_range(1));
    end
    return {destination, source, kind, 6'd0, 12'($urandom), 32'($urandom)};
  endfunction

  always @(posedge ring_clk) begin
    bit [63:0] flit;
    bit [5:0] source;

    if (checks_on && !ring_rst_n) begin
      if (ring_in_ready) fail("ring_in_ready high while ring_rst_n is low");
      if (ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
    end

    // A ring reset loses whatever the node held.
    if (!ring_rst_n && !random_drive) begin
      for (int s = 0; s < 64; s++) forward_expect[s].delete();
      if (own_state == OWN_ACCEPTED) own_state = OWN_LOST;
    end

    if (checks_on && ring_rst_n && !random_drive) begin
      if (ring_in_valid && ring_in_ready) begin
        flit = ring_in_flit;
        if (flit[63:58] == NODE_ID && !flit[51]) begin
          if (own_state != OWN_QUEUED || flit != own_request) fail($sformatf("ring master sent an unknown request %h", flit));
          own_state = OWN_ACCEPTED;
          if (flit[50] && flit[43:32] == REG_START_SEQ) start_requested = 1;
          if (flit[50] && flit[43:32] == REG_CONTROL && flit[0]) enable_requested = 1;
        end else begin
          forward_expect[flit[57:52]].push_back(flit);
        end
        ring_presenting = 0;
      end

      if (ring_out_valid && ring_out_ready) begin
        flit = ring_out_flit;
        source = flit[57:52];
        if (source == NODE_ID) begin
          if (own_state != OWN_ACCEPTED) begin
            fail($sformatf("response flit %h with no request in the node", flit));
          end else begin
            if (flit[63:58] != MASTER_ID || flit[51] != 1'b1 || flit[49:44] != 0 || flit[43:32] != own_request[43:32]) begin
              fail($sformatf("response flit %h does not answer request %h", flit, own_request));
            end
            if (own_request[50] && flit[31:0] != 0) fail($sformatf("write response %h carries data", flit));
            own_response = flit;
            own_state = OWN_RESPONDED;
          end
        end else if (forward_expect[source].size() == 0) begin
          fail($sformatf("ring_out flit %h was never sent or was sent twice", flit));
        end else if (forward_expect[source][0] != flit) begin
          fail($sformatf("forwarded flit %h, expected %h next from node %0d", flit, forward_expect[source][0], source));
          void'(forward_expect[source].pop_front());
        end else begin
          void'(forward_expect[source].pop_front());
          forwarded_checked++;
        end
      end
    end

    if (ring_background_percent > 0 && ring_queue.size() < 3 && $urandom_range(99) < ring_background_percent) begin
      ring_queue.push_back(background_flit());
    end
    if (!ring_presenting && ring_queue.size() > 0) begin
      ring_flit = ring_queue.pop_front();
      ring_presenting = 1;
    end

    if (random_drive) begin
      ring_in_valid <= 1'($urandom);
      ring_in_flit <= {$urandom, $urandom};
      ring_out_ready <= 1'($urandom);
    end else begin
      ring_in_valid <= ring_presenting;
      ring_in_flit <= ring_flit;
      ring_out_ready <= $urandom_range(99) < ring_out_ready_percent;
    end
  end

  // register access

  task automatic ring_issue(bit write, bit [11:0] addr, bit [31:0] data);
    own_request = {NODE_ID, MASTER_ID, 1'b0, write, 6'd0, addr, write ? data : 32'd0};
    own_state = OWN_QUEUED;
    ring_queue.push_back(own_request);
  endtask

  task automatic ring_wait(output bit [31:0] read_data, output bit error, output bit lost);
    int waited;
    waited = 0;
    while (own_state == OWN_QUEUED || own_state == OWN_ACCEPTED) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no response to ring request %h", own_request));
        own_state = OWN_LOST;
      end
    end
    lost = own_state == OWN_LOST;
    read_data = own_response[31:0];
    error = own_response[51:50] == 2'd3;
    own_state = OWN_IDLE;
  endtask

  task automatic ring_access(bit write, bit [11:0] addr, bit [31:0] data,
                             output bit [31:0] read_data, output bit error, output bit lost);
    ring_issue(write, addr, data);
    ring_wait(read_data, error, lost);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    bit lost;
    bit expected_error;
    int resets_before;
    resets_before = core_resets;
    if (addr == REG_START_SEQ) start_pending = 1;
    if (addr == REG_COMMAND && data[0]) close_pending = 1;
    if (addr == REG_COMMAND) close_target = data[15:8];
    ring_access(1, addr, data, read_data, error, lost);
    if (!lost && core_resets == resets_before) begin
      // The close may act before its response returns; the retire monitor applies it then.
      if (addr == REG_COMMAND) begin
        if (close_pending) model.close_oldest(close_target);
        expected_error = 0;
      end else begin
        expected_error = model.write_register(addr, data);
      end
      if (error != expected_error) fail($sformatf("write %03h = %08h answered with status %0d, expected %0d", addr, data, error, expected_error));
    end
    start_pending = 0;
    close_pending = 0;
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value, output bit error);
    bit lost;
    ring_access(0, addr, 32'd0, value, error, lost);
  endtask

  task automatic check_reg(bit [11:0] addr, string where);
    bit [31:0] value;
    bit [31:0] expected;
    bit error;
    bit expected_error;
    reg_read(addr, value, error);
    expected_error = model.read_register(addr, expected);
    if (addr == REG_FIRST_ERROR && model.first_valid && model.errors_since_clear > 1) begin
      // Several errors since the last clear: any of them may be first, but its flag must be set.
      if (!value[31] || !model.error_flags[value[11:8]]) begin
        fail($sformatf("%s: FIRST_ERROR %08h names no raised error (flags %08h)", where, value, model.error_flags));
      end
      return;
    end
    if (addr == REG_FIRST_ERROR && !model.first_valid) begin
      if (value[31]) fail($sformatf("%s: FIRST_ERROR %08h valid, expected no error", where, value));
      return;
    end
    if (error != expected_error || value != expected) begin
      fail($sformatf("%s: register %03h read %08h (status %0d), expected %08h (status %0d)",
                     where, addr, value, error, expected, expected_error));
    end
  endtask

  task automatic check_registers(string where, int buffers);
    check_reg(REG_STATUS, where);
    check_reg(REG_CONTROL, where);
    check_reg(REG_START_SEQ, where);
    check_reg(REG_ERROR_FLAGS, where);
    check_reg(REG_FIRST_ERROR, where);
    check_reg(REG_OVERFLOW, where);
    check_reg(REG_BUFFER_ENABLE, where);
    if (model.close_info[31]) begin
      check_reg(REG_CLOSE_INFO, where);
      check_reg(REG_CLOSE_ADDR_LO, where);
      check_reg(REG_CLOSE_ADDR_HI, where);
    end
    for (bit [11:0] a = REG_EVENT_BEATS; a <= REG_EVENT_L2_STALL; a++) check_reg(a, where);
    for (int b = 0; b < buffers; b++) begin
      check_reg(counter_addr(b), where);
      check_reg(size_addr(b), where);
      check_reg(base_lo_addr(b), where);
      check_reg(base_hi_addr(b), where);
    end
  endtask

  task automatic clear_errors();
    reg_write(REG_ERROR_FLAGS, 32'h0000_01FE);
    reg_write(REG_FIRST_ERROR, 32'd0);
  endtask

  // resets and bring-up

  task automatic core_reset_pulse(int core_cycles);
    @(posedge core_clk);
    core_rst_n <= #(RESET_SKEW_NS) 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    core_rst_n <= #(RESET_SKEW_NS) 1'b1;
  endtask

  task automatic ring_reset_pulse(int ring_cycles);
    @(posedge ring_clk);
    ring_rst_n <= #(RESET_SKEW_NS) 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    ring_rst_n <= #(RESET_SKEW_NS) 1'b1;
  endtask

  task automatic reset_both(int ring_cycles);
    fork
      core_reset_pulse(int'($ceil(ring_cycles * RING_PERIOD_NS / core_period_ns)));
      ring_reset_pulse(ring_cycles);
    join
    repeat (4) @(posedge ring_clk);
  endtask

  function automatic bit [47:0] default_base(int b);
    return 48'h12_0000_0000 + 48'(b + 1) * 48'h1000_0000 + 48'(b * 12);
  endfunction

  task automatic configure_buffer(int b, bit [47:0] base, bit [31:0] size, bit [31:0] counter);
    reg_write(base_lo_addr(b), base[31:0]);
    reg_write(base_hi_addr(b), {16'd0, base[47:32]});
    reg_write(size_addr(b), size);
    reg_write(counter_addr(b), counter);
  endtask

  task automatic open_ingress(bit [7:0] start_seq);
    reg_write(REG_START_SEQ, {24'd0, start_seq});
    reg_write(REG_CONTROL, 32'd1);
  endtask

  task automatic bring_up(bit [7:0] start_seq, int buffers);
    reset_both(20);
    for (int b = 0; b < buffers; b++) configure_buffer(b, default_base(b), 32'h0010_0000, 32'd0);
    reg_write(REG_BUFFER_ENABLE, 32'((64'd1 << buffers) - 1));
    open_ingress(start_seq);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit, string where);
    int waited;
    waited = 0;
    while (source_busy()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: source still holds %0d beats after %0d cycles (retire %0d)", where,
                       source_queue.size() + source_presenting, limit, ab_retire_seq));
        source_flush();
      end
    end
  endtask

  task automatic wait_drained(int limit, string where);
    int waited;
    wait_sent(limit, where);
    waited = 0;
    while (!model.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d records unwritten%s, retire %0d, model retire %0d",
                       where, limit, model.outstanding, model.missing_records(), ab_retire_seq, model.retire_seq));
        break;
      end
    end
    wait_cycles(16);
  endtask

  // wave plans

  bit [7:0] next_seq = '0;
  bit [15:0] next_draw = '0;

  // draws of random length, each to one buffer
  task automatic plan_draws(int waves, int buffers, int draw_max, int count_low, int count_high, int count_low2 = -1, int count_high2 = -1);
    int in_draw;
    int buffer;
    int count;
    in_draw = 0;
    buffer = 0;
    for (int w = 0; w < waves; w++) begin
      if (in_draw == 0) begin
        in_draw = $urandom_range(draw_max, 1);
        buffer = $urandom_range(buffers - 1);
        next_draw++;
      end
      if (count_low2 >= 0 && $urandom_range(1) == 1) count = $urandom_range(count_high2, count_low2);
      else count = $urandom_range(count_high, count_low);
      plan_add(next_seq, next_draw, 16'(w), 5'(buffer), 7'(count));
      next_seq++;
      in_draw--;
    end
  endtask

  function automatic wave_t make_wave(bit [7:0] seq, bit [4:0] buffer, int count);
    wave_t wave;
    wave.seq = seq;
    next_draw++;
    wave.draw = next_draw;
    wave.prim = 16'd0;
    wave.buffer = buffer;
    wave.count = 7'(count);
    return wave;
  endfunction

  function automatic real rate_between(int first, int last);
    longint cycles;
    longint beats;
    cycles = first_beat_cycle[last] - first_beat_cycle[first];
    beats = first_beat_total[last] - first_beat_total[first];
    if (cycles <= 0) return 0.0;
    note($sformatf("window of waves %0d to %0d: %0d cycles, %0d beats, %0d cycles with ab_ready low, %0d cycles without a beat offered",
                   first, last, cycles, beats, first_beat_stalls[last] - first_beat_stalls[first],
                   first_beat_idle[last] - first_beat_idle[first]));
    return real'(beats) / real'(cycles);
  endfunction

  // runs

  task automatic run_workload();
    real rate;
    int waves;
    waves = 600;
    bring_up(8'd37, 4);
    next_seq = 8'd37;

    // Draw numbers start high and wrap through zero partway through the run.
    next_draw = 16'hFFC0;
    plan_clear();
    plan_draws(waves, 4, 16, 0, 64);
    plan_window = 32;
    source_generating = 1;
    wait_drained(20000, "workload");
    rate = rate_between(63, waves - 64);
    note($sformatf("%0d waves, %0d beats, %0d records written, %0d ingress stall cycles, %0d cycles without a beat",
                   waves, beats_transferred, model.records_written, model.events[2], source_idle_cycles));
    $display("FIGURE sustained_beats_per_cycle %0.3f", rate);
    if (rate < 0.98) fail($sformatf("sustained rate %0.3f beats per cycle, below one beat per cycle", rate));
    check_registers("workload end", 4);
  endtask

  task automatic latency_case(int beats, int offset, output int latency);
    wave_t wave;
    wave_t neighbour;
    int count;
    bit [31:0] counter;
    bit [45:0] word;
    count = beats == 1 ? 8 : 64;
    counter = 32'(16 * $urandom_range(40, 1) + offset);
    reg_write(counter_addr(0), counter);
    wave = make_wave(next_seq, 5'd0, count);
    for (int n = 1; n <= 4; n++) begin
      neighbour = make_wave(8'(next_seq + n), 5'd1, 16);
      push_wave(neighbour, 1);
    end
    push_wave(wave, 1);
    word = 46'((longint'(model.base[0]) >> 2) + counter + count - 1);
    probe_seq = next_seq;
    probe_index = 3'(expected_beats(7'(count)) - 1);
    probe_word = word;
    probe_start = -1;
    probe_end = -1;
    probe_armed = 1;
    next_seq = 8'(next_seq + 5);
    wait_drained(4000, "latency");
    if (probe_start < 0 || probe_end < 0) begin
      fail($sformatf("latency probe for wave %0d never completed", probe_seq));
      latency = 999;
    end else begin
      latency = int'(probe_end - probe_start);
    end
    note($sformatf("oldest wave of %0d beats, counter %0d mod 16: last beat to L2 in %0d cycles", beats, offset, latency));
  endtask

  // The oldest eight-beat wave, then one-beat waves of the same buffer back to back. Every beat
  // is read one cycle after the one before it, so the last line keeps the eight-beat latency.
  task automatic stream_case(int followers, output int latency);
    bit [31:0] counter;
    bit [45:0] word;
    bit [7:0] last_seq;
    counter = 32'(16 * $urandom_range(40, 1));
    reg_write(counter_addr(0), counter);
    push_wave(make_wave(next_seq, 5'd0, 64), 1);
    for (int n = 1; n <= followers; n++) push_wave(make_wave(8'(next_seq + n), 5'd0, 8), 1);
    last_seq = 8'(next_seq + followers);
    word = 46'((longint'(model.base[0]) >> 2) + counter + 64 + 8 * followers - 1);
    probe_seq = last_seq;
    probe_index = 3'd0;
    probe_word = word;
    probe_start = -1;
    probe_end = -1;
    probe_armed = 1;
    next_seq = 8'(last_seq + 1);
    wait_drained(4000, "latency stream");
    if (probe_start < 0 || probe_end < 0) begin
      fail($sformatf("latency probe for wave %0d never completed", probe_seq));
      latency = 999;
    end else begin
      latency = int'(probe_end - probe_start);
    end
  endtask

  task automatic run_latency();
    int worst;
    int latency;
    int expected;
    bring_up(8'd120, 2);
    reg_write(base_lo_addr(0), 32'h4000_0000);
    next_seq = 8'd120;
    worst = 0;
    for (int beats = 1; beats <= 8; beats += 7) begin
      for (int offset = 0; offset <= 4; offset += 4) begin
        latency_case(beats, offset, latency);
        if (latency > worst) worst = latency;
        expected = beats == 8 && offset == 0 ? 14 : 15;
        if (latency != expected) fail($sformatf("oldest wave of %0d beats at counter %0d mod 16 took %0d cycles, expected %0d",
                                                beats, offset, latency, expected));
      end
    end
    $display("FIGURE oldest_wave_latency_cycles %0d", worst);
    if (worst > 16) fail($sformatf("oldest wave latency %0d cycles, above the specification's 16", worst));

    // stream cases over all 64 slots
    for (int n = 0; n < 14; n++) begin
      stream_case(4, latency);
      if (latency != 14) fail($sformatf("one-beat waves behind wave %0d: last line %0d cycles after the last beat, expected 14",
                                        8'(next_seq - 5), latency));
    end
    check_registers("latency end", 2);
  endtask

  task automatic run_bank();
    int first;
    real rate;
    bit [7:0] base_seq;
    bring_up(8'd250, 4);
    next_seq = 8'd250;

    // three-beat waves 0 to 2 and two-beat wave 3 finishing among one-beat waves 10 to 12
    base_seq = next_seq;
    plan_clear();
    begin
      int order[$] = '{10, 0, 11, 1, 12, 2, 3, 5, 4, 7, 6, 9, 8};
      foreach (order[i]) begin
        int n = order[i];
        int count = n <= 2 ? 20 : (n == 3 ? 12 : 5);
        next_draw++;
        plan_add(8'(base_seq + n), next_draw, 16'd0, 5'd0, 7'(count));
      end
    end
    plan_window = 1;
    source_generating = 1;
    wait_drained(4000, "three-beat waves among one-beat waves");

    // one-beat and three-beat waves out of order
    plan_clear();
    next_seq = 8'(base_seq + 13);
    next_draw++;
    plan_draws(400, 2, 4, 1, 8, 17, 24);
    plan_window = 32;
    source_generating = 1;
    wait_drained(8000, "one-beat and three-beat mix");
    rate = rate_between(128, 400 - 33);
    $display("FIGURE one_three_beat_beats_per_cycle %0.3f", rate);
    if (rate < 0.98) fail($sformatf("one-beat and three-beat waves run at %0.3f beats per cycle", rate));

    // bank run: eight-beat waves 0..3 retire while one-beat waves 4,20,5,21,...,19,35 arrive
    base_seq = next_seq;
    plan_clear();
    for (int n = 1; n <= 3; n++) plan_add(8'(base_seq + n), next_draw, 16'(n), 5'd1, 7'd64);
    plan_add(base_seq, next_draw, 16'd0, 5'd1, 7'd64);
    next_draw++;
    for (int n = 4; n <= 19; n++) begin
      plan_add(8'(base_seq + n), next_draw, 16'(n), 5'd2, 7'd8);
      plan_add(8'(base_seq + n + 16), next_draw + 16'd1, 16'(n), 5'd3, 7'd8);
    end
    next_draw += 2;
    for (int n = 36; n < 52; n++) plan_add(8'(base_seq + n), next_draw, 16'(n), 5'd1, 7'd64);
    next_seq = 8'(base_seq + 52);
    plan_window = 1;
    stall_run = 0;
    stall_run_longest = 0;
    source_generating = 1;
    wait (first_beat_cycle[4] >= 0);
    measure_stalls = 1;
    wait_sent(8000, "bank run");
    measure_stalls = 0;
    first = 4;
    rate = real'(beats_transferred - first_beat_total[first]) / real'(last_beat_cycle - first_beat_cycle[first] + 1);
    wait_drained(8000, "bank run");
    $display("FIGURE bank_run_beats_per_cycle %0.3f", rate);
    note($sformatf("bank run: longest ingress stall %0d cycles", stall_run_longest));
    if (stall_run_longest > 2) fail($sformatf("ingress stalled for %0d cycles in a row during the bank run", stall_run_longest));
    if (rate < 0.98) fail($sformatf("bank run accepted %0.3f beats per cycle, below one beat per cycle", rate));
    check_registers("bank end", 4);
  endtask

  task automatic alternate_case(int buffers, int count, int waves, output real rate);
    plan_clear();
    for (int w = 0; w < waves; w++) begin
      next_draw++;
      plan_add(next_seq, next_draw, 16'd0, 5'(w % buffers), 7'(count));
      next_seq++;
    end
    plan_window = 1;
    source_generating = 1;
    wait_drained(8000, "alternating buffers");
    // Skip the first 128 waves: until then the 64-wave credit lets ingress run ahead of retire.
    rate = rate_between(128, waves - 17);
  endtask

  task automatic run_alternate();
    real rate_two;
    real rate_eight;
    bring_up(8'd3, NUM_BUFFERS);
    next_seq = 8'd3;
    reg_write(base_lo_addr(0), 32'h0000_0000);
    reg_write(base_lo_addr(1), 32'h0100_0000);
    reg_write(counter_addr(0), 32'd4);
    reg_write(counter_addr(1), 32'd4);
    alternate_case(2, 8, 400, rate_two);
    alternate_case(NUM_BUFFERS, 7, 400, rate_eight);
    $display("FIGURE alternate_two_buffers_beats_per_cycle %0.3f", rate_two);
    $display("FIGURE alternate_eight_buffers_beats_per_cycle %0.3f", rate_eight);
    if (rate_two < 0.5) fail($sformatf("small waves over two buffers run at %0.3f beats per cycle, below one half", rate_two));
    if (rate_eight < 0.5) fail($sformatf("small waves over eight buffers run at %0.3f beats per cycle, below one half", rate_eight));
    check_registers("alternate end", NUM_BUFFERS);
  endtask

  task automatic run_l2_stall();
    int retire_before;
    bring_up(8'd190, 4);
    next_seq = 8'd190;
    l2_ready_percent = 0;
    plan_clear();
    plan_draws(160, 4, 8, 33, 64);
    plan_window = 32;
    source_generating = 1;

    // wait until the credit stops the source with 64 waves in flight
    wait (plan_next >= 64);
    wait_cycles(200);
    retire_before = ab_retire_seq;
    note($sformatf("l2_ready low: %0d waves sent, retire at %0d", plan_next, ab_retire_seq));
    wait_cycles(1000);
    note($sformatf("after 1000 stalled cycles retire moved by %0d waves", 8'(ab_retire_seq - retire_before)));
    if (8'(next_seq - ab_retire_seq) > 0 && !source_busy()) fail("source finished while L2 was stalled");
    l2_ready_percent = 100;
    wait_drained(20000, "after the L2 stall");

    // random backpressure
    plan_clear();
    plan_draws(100, 4, 8, 0, 64);
    plan_window = 32;
    l2_ready_percent = 40;
    source_generating = 1;
    wait_drained(20000, "random L2 backpressure");
    l2_ready_percent = 100;
    check_registers("l2 stall end", 4);
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    bit error;
    bit lost;
    wave_t wave;
    bit [7:0] stuck;
    bring_up(8'd90, 4);
    next_seq = 8'd90;
    ring_background_percent = 20;
    plan_clear();
    plan_draws(300, 4, 16, 0, 64);
    plan_window = 32;
    source_generating = 1;
    wait_cycles(400);

    // core reset in mid-traffic; the source keeps its beat on the bus
    note($sformatf("core reset with %0d beats sent, retire at %0d", beats_transferred, ab_retire_seq));
    source_generating = 0;
    core_reset_pulse(min_core_reset_cycles() + 8);
    if (!source_presenting) fail("source had no beat on the bus across the reset");

    // an access in the first ring cycle after the reset
    ring_access(0, REG_STATUS, 0, value, error, lost);
    if (!error && value != model.status(1)) fail($sformatf("first STATUS after core reset %08h, expected %08h or an error", value, model.status(1)));
    ring_access(0, base_lo_addr(0), 0, value, error, lost);
    if (error || value != 0) fail($sformatf("BASE_LO 0 after core reset read %08h status %0d, expected 0", value, error));
    wait_cycles(50);
    if (ab_retire_seq_valid || ab_ready) fail("ingress open after a core reset");
    source_flush();
    ring_background_percent = 0;

    // restart at a non-zero wave number
    for (int b = 0; b < 4; b++) configure_buffer(b, default_base(b) + 48'h100, 32'h0010_0000, 32'd0);
    reg_write(REG_BUFFER_ENABLE, 32'hF);
    open_ingress(8'd200);
    next_seq = 8'd200;
    plan_clear();
    plan_draws(120, 4, 16, 0, 64);
    plan_window = 32;
    source_generating = 1;
    wait_drained(20000, "after restart");
    check_registers("after restart", 4);

    // a lost beat, cleared by the close command
    stuck = next_seq;
    wave = make_wave(stuck, 5'd2, 20);
    push_wave(wave, 1, -1, 1);
    for (int n = 1; n <= 6; n++) push_wave(make_wave(8'(stuck + n), 5'(n % 4), 8 * n), 1);
    next_seq = 8'(stuck + 7);
    wait_sent(2000, "lost beat");
    wait_cycles(200);
    if (ab_retire_seq != stuck) fail($sformatf("retire at %0d, expected to wait at wave %0d", ab_retire_seq, stuck));
    check_reg(REG_STATUS, "wave with a lost beat");
    reg_write(REG_COMMAND, {16'd0, stuck, 8'd1});
    wait_drained(4000, "close of a wave with a lost beat");
    check_reg(REG_CLOSE_INFO, "close with header");
    check_reg(REG_CLOSE_ADDR_LO, "close with header");
    check_reg(REG_CLOSE_ADDR_HI, "close with header");
    check_reg(REG_ERROR_FLAGS, "close with header");
    check_reg(REG_FIRST_ERROR, "close with header");

    // a wave that never arrived
    stuck = next_seq;
    for (int n = 1; n <= 3; n++) push_wave(make_wave(8'(stuck + n), 5'd1, 9), 1);
    next_seq = 8'(stuck + 4);
    wait_sent(2000, "missing wave");
    wait_cycles(200);
    check_reg(REG_STATUS, "missing wave");
    clear_errors();
    reg_write(REG_COMMAND, {16'd0, stuck, 8'd1});
    wait_drained(4000, "close of a missing wave");
    check_reg(REG_CLOSE_INFO, "close without header");
    check_reg(REG_CLOSE_ADDR_HI, "close without header");
    check_reg(REG_ERROR_FLAGS, "close without header");
    check_reg(REG_FIRST_ERROR, "close without header");

    // a late beat of the closed wave falls outside the window
    push_beat(stuck, 16'd1, 16'd0, 5'd1, 7'd9, 0);
    wave = make_wave(next_seq, 5'd0, 30);
    push_wave(wave, 1);
    next_seq++;
    wait_drained(2000, "late beat");
    check_registers("core reset end", 4);
  endtask

  task automatic run_close();
    bit [7:0] stuck;
    wave_t wave;
    int beats;
    bring_up(8'd11, 4);
    next_seq = 8'd11;

    // Close the oldest wave once in every slot. Even steps lose one beat of a wave whose header
    // arrived, odd steps lose the whole wave, and two younger waves wait behind it.
    for (int n = 0; n < 64; n++) begin
      stuck = next_seq;
      wave = make_wave(stuck, 5'(n % 4), 8 * (n % 7) + 9);
      beats = expected_beats(wave.count);
      if (n % 2 == 0) push_wave(wave, 1, -1, (n / 2) % beats);
      for (int k = 1; k <= 2; k++) push_wave(make_wave(8'(stuck + k), 5'((n + k) % 4), 8 * k + n % 5), 1);
      next_seq = 8'(stuck + 3);
      wait_sent(2000, "close sweep");
      wait_cycles(30);
      if (ab_retire_seq != stuck) fail($sformatf("retire at %0d, expected to wait at wave %0d", ab_retire_seq, stuck));
      reg_write(REG_COMMAND, {16'd0, stuck, 8'd1});
      wait_drained(2000, "close sweep");
      check_reg(REG_CLOSE_INFO, "close sweep");
      check_reg(REG_CLOSE_ADDR_LO, "close sweep");
      check_reg(REG_CLOSE_ADDR_HI, "close sweep");
    end

    // A beat that reaches a closed wave before its release is dropped as CLOSED. With l2_ready
    // low, retire runs out of staging credits partway through the closed wave and keeps it.
    l2_ready_percent = 0;
    push_wave(make_wave(next_seq, 5'd1, 64), 1);
    push_wave(make_wave(8'(next_seq + 1), 5'd1, 24), 1);
    stuck = 8'(next_seq + 2);
    wave = make_wave(stuck, 5'd1, 64);
    push_wave(wave, 1, -1, 7);
    next_seq = 8'(stuck + 1);
    wait_sent(2000, "late beat of a closed wave");
    wait_cycles(30);
    if (ab_retire_seq != stuck) fail($sformatf("retire at %0d, expected to wait at wave %0d", ab_retire_seq, stuck));
    reg_write(REG_COMMAND, {16'd0, stuck, 8'd1});
    wait_cycles(20);
    push_beat(stuck, wave.draw, wave.prim, wave.buffer, wave.count, 7);
    wait_sent(200, "late beat of a closed wave");
    wait_cycles(20);
    l2_ready_percent = 100;
    wait_drained(2000, "late beat of a closed wave");
    note($sformatf("beats dropped as CLOSED: %0d", dropped_kind_count[KIND_CLOSED]));
    check_registers("close end", 4);
  endtask

  task automatic malformed_check(string name);
    wait_drained(4000, name);

    // a write elsewhere must leave FIRST_ERROR alone
    reg_write(REG_ERROR_FLAGS, 32'd0);
    check_reg(REG_ERROR_FLAGS, name);
    check_reg(REG_FIRST_ERROR, name);
    check_reg(REG_OVERFLOW, name);
    clear_errors();
  endtask

  task automatic run_malformed();
    wave_t wave;
    bit [7:0] s;
    bring_up(8'd60, 4);
    next_seq = 8'd60;

    // fill every slot once so that stale rows hold data
    plan_clear();
    plan_draws(70, 4, 8, 57, 64);
    plan_window = 8;
    source_generating = 1;
    wait_drained(8000, "fill");

    // repeated beat with other data
    s = next_seq++;
    wave = make_wave(s, 5'd0, 20);
    push_beat(s, wave.draw, 0, 0, 20, 0, 1);
    push_beat(s, wave.draw, 0, 0, 20, 1);
    push_beat(s, wave.draw, 0, 0, 20, 1);
    push_beat(s, wave.draw, 0, 0, 20, 2);
    malformed_check("repeated beat");

    // a repeat that would complete the wave with a stale row
    s = next_seq++;
    wave = make_wave(s, 5'd1, 24);
    push_beat(s, wave.draw, 0, 1, 24, 0, 1);
    push_beat(s, wave.draw, 0, 1, 24, 1);
    push_beat(s, wave.draw, 0, 1, 24, 1);
    wait_cycles(300);
    if (ab_retire_seq != s) fail($sformatf("wave %0d retired with beat 2 missing", s));
    push_beat(s, wave.draw, 0, 1, 24, 2);
    malformed_check("repeat in place of the last beat");

    // count above 64
    s = next_seq++;
    wave = make_wave(s, 5'd0, 72);
    push_beat(s, wave.draw, 0, 0, 72, 0, 1);
    malformed_check("count above 64");

    // beat past the count, before the wave completes
    s = next_seq++;
    wave = make_wave(s, 5'd2, 10);
    push_beat(s, wave.draw, 0, 2, 10, 0, 1);
    push_beat(s, wave.draw, 0, 2, 10, 2);
    push_beat(s, wave.draw, 0, 2, 10, 7);
    push_beat(s, wave.draw, 0, 2, 10, 1);
    malformed_check("beat past the count");

    // tag mismatches, one field at a time
    for (int field = 0; field < 4; field++) begin
      s = next_seq++;
      wave = make_wave(s, 5'd3, 20);
      push_beat(s, wave.draw, 5, 3, 20, 0, 1);
      case (field)
        0: push_beat(s, wave.draw + 16'd1, 5, 3, 20, 1);
        1: push_beat(s, wave.draw, 6, 3, 20, 1);
        2: push_beat(s, wave.draw, 5, 2, 20, 1);
        3: push_beat(s, wave.draw, 5, 3, 21, 1);
      endcase
      push_beat(s, wave.draw, 5, 3, 20, 1);
      push_beat(s, wave.draw, 5, 3, 20, 2);
      malformed_check("tag mismatch");
    end

    // beats outside the window
    push_beat(8'(next_seq + 64), next_draw + 16'd1, 0, 0, 8, 0);
    malformed_check("beat 64 ahead of retire");
    push_beat(8'(next_seq - 1), next_draw + 16'd1, 0, 0, 8, 0);
    malformed_check("beat of a retired wave");
    push_beat(8'(next_seq + 200), next_draw + 16'd1, 0, 0, 8, 0);
    malformed_check("beat far outside the window");

    // disabled buffer and buffer past NUM_BUFFERS
    s = next_seq++;
    push_wave(make_wave(s, 5'd5, 16), 1);
    malformed_check("disabled buffer");
    check_reg(counter_addr(5), "disabled buffer");
    s = next_seq++;
    push_wave(make_wave(s, 5'(NUM_BUFFERS), 16), 1);
    malformed_check("first buffer past NUM_BUFFERS");
    s = next_seq++;
    push_wave(make_wave(s, 5'd20, 16), 1);
    malformed_check("buffer 20");
    s = next_seq++;
    push_wave(make_wave(s, 5'd31, 3), 1);
    malformed_check("buffer 31");

    // draw and primitive order going backwards
    s = next_seq;
    next_draw += 16'd10;
    push_beat(s, next_draw, 0, 0, 8, 0, 1);
    push_beat(8'(s + 1), next_draw - 16'd3, 0, 0, 8, 0, 1);
    next_seq += 2;
    malformed_check("draw going backwards");
    s = next_seq;
    next_draw += 16'd10;
    push_beat(s, next_draw, 9, 1, 8, 0, 1);
    push_beat(8'(s + 1), next_draw, 4, 1, 8, 0, 1);
    push_beat(8'(s + 2), next_draw, 5, 1, 8, 0, 1);
    next_seq += 3;
    malformed_check("primitive going backwards");

    // Primitive numbers step forwards across bit 10 in every slot, twice with the bit set in
    // opposite halves of the slots. A wave with bit 10 set follows one that is larger without
    // it, so a lost bit would read as going backwards.
    for (int pass = 0; pass < 2; pass++) begin
      plan_clear();
      next_draw++;
      for (int n = 0; n < 64; n++) begin
        int step = n + pass;
        plan_add(next_seq, next_draw, 16'(step * 1024 + (step % 2 == 0 ? 1 : 0)), 5'((n / 3) % 4), 7'($urandom_range(8)));
        next_seq++;
      end
      plan_window = 1;
      source_generating = 1;
      malformed_check("primitive numbers across bit 10");
    end

    // A wave to a disabled buffer whose draw also goes backwards, followed at once by another
    // wave to a disabled buffer, gives the allocator three errors on two waves in two cycles.
    s = next_seq;
    next_draw += 16'd10;
    push_beat(8'(s + 1), next_draw + 16'd1, 0, 6, 8, 0, 1);
    push_beat(s, next_draw - 16'd20, 0, 5, 8, 0, 1);
    next_seq += 2;
    next_draw += 16'd1;
    malformed_check("buffer and order errors together");

    // clipping at the size and overflow
    reg_write(size_addr(2), 32'd100);
    reg_write(counter_addr(2), 32'd90);
    s = next_seq++;
    push_wave(make_wave(s, 5'd2, 20), 1);
    s = next_seq++;
    push_wave(make_wave(s, 5'd2, 8), 1);
    malformed_check("clipping at the size");
    check_reg(counter_addr(2), "clipping at the size");

    // saturation near 2^32-1
    reg_write(size_addr(3), 32'hFFFF_FFFF);
    reg_write(counter_addr(3), 32'hFFFF_FFF6);
    s = next_seq++;
    push_wave(make_wave(s, 5'd3, 20), 1);
    s = next_seq++;
    push_wave(make_wave(s, 5'd3, 5), 1);
    malformed_check("saturation");
    check_reg(counter_addr(3), "saturation");
    reg_write(REG_OVERFLOW, 32'h0000_0004);
    check_reg(REG_OVERFLOW, "overflow clear");
    reg_write(REG_OVERFLOW, 32'h0000_FFFF);

    // Waves that end exactly at the size keep everything and raise no overflow. We send the
    // youngest first so that the allocator can take all four as one group.
    reg_write(size_addr(2), 32'd1000);
    reg_write(counter_addr(2), 32'd960);
    begin
      int counts[4] = '{8, 12, 4, 16};
      wave_t fill;
      s = next_seq;
      next_draw++;
      for (int n = 3; n >= 0; n--) begin
        fill.seq = 8'(s + n);
        fill.draw = next_draw;
        fill.prim = 16'(n);
        fill.buffer = 5'd2;
        fill.count = 7'(counts[n]);
        push_wave(fill, 1);
      end
    end
    next_seq += 4;
    malformed_check("waves ending at the size");
    check_reg(counter_addr(2), "waves ending at the size");

    // The first wave keeps 20 records and the rest keep nothing. Such waves retire as soon as
    // they are complete, so we space their beats out to see that none retires before its last beat.
    reg_write(counter_addr(2), 32'd980);
    plan_clear();
    next_draw++;
    for (int n = 0; n < 64; n++) begin
      plan_add(next_seq, next_draw, 16'(n), 5'd2, 7'd64 - 7'(n % 3));
      next_seq++;
    end
    plan_window = 1;
    source_gap = 5;
    source_generating = 1;
    wait_drained(8000, "waves past the size");
    malformed_check("waves past the size");
    source_gap = 0;
    check_reg(counter_addr(2), "waves past the size");
    reg_write(REG_OVERFLOW, 32'h0000_0004);

    // Past the size, a wave that carries no records drops none and raises no overflow: a wave
    // of count 0, a header with a count above 64, and a wave closed before its header arrived,
    // which names no buffer.
    s = next_seq++;
    push_wave(make_wave(s, 5'd2, 0), 1);
    malformed_check("empty wave past the size");
    s = next_seq++;
    wave = make_wave(s, 5'd2, 72);
    push_beat(s, wave.draw, 0, 2, 72, 0, 1);
    malformed_check("count above 64 past the size");
    reg_write(size_addr(0), 32'd10);
    reg_write(counter_addr(0), 32'd500);
    s = next_seq;
    for (int n = 1; n <= 3; n++) push_wave(make_wave(8'(s + n), 5'd1, 9), 1);
    next_seq = 8'(s + 4);
    wait_sent(2000, "missing wave past buffer 0's size");
    wait_cycles(200);
    reg_write(REG_COMMAND, {16'd0, s, 8'd1});
    malformed_check("missing wave past buffer 0's size");
    reg_write(size_addr(0), 32'h0010_0000);
    reg_write(counter_addr(0), 32'd0);

    // registers past NUM_BUFFERS and unused addresses
    check_reg(base_lo_addr(NUM_BUFFERS), "buffer past NUM_BUFFERS");
    check_reg(counter_addr(NUM_BUFFERS - 1), "last buffer");
    check_reg(counter_addr(16), "buffer 16");
    check_reg(counter_addr(31), "buffer 31");
    reg_write(REG_BUFFER_ENABLE, 32'hFFFF_FFFF);
    check_reg(REG_BUFFER_ENABLE, "enable bits past NUM_BUFFERS");
    reg_write(REG_BUFFER_ENABLE, 32'hF);
    check_reg(12'h00C, "unused address");
    check_reg(12'h0FF, "unused address");
    check_reg(12'hFFF, "unused address");
    reg_write(size_addr(NUM_BUFFERS + 1), 32'h1234);
    reg_write(12'h020, 32'h1234);
    check_reg(REG_ID, "ID");
    check_reg(REG_COMMAND, "COMMAND");

    // normal traffic after all of it
    plan_clear();
    plan_draws(40, 4, 8, 0, 64);
    plan_window = 16;
    source_generating = 1;
    wait_drained(8000, "traffic after errors");
    check_registers("malformed end", 4);
    note($sformatf("dropped beats by kind: window %0d, range %0d, repeat %0d, tag %0d",
                   dropped_kind_count[1], dropped_kind_count[2], dropped_kind_count[3], dropped_kind_count[4]));
  endtask

  // ring reset with a request at a given phase, then an access in the first cycle after it
  task automatic ring_reset_at(int offset, bit write);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] old_size;
    bit [31:0] new_size;
    bit error;
    bit lost;
    bit answered;
    old_size = model.size[7];
    new_size = $urandom;
    if (write) ring_issue(1, size_addr(7), new_size);
    else ring_issue(0, counter_addr(2), 0);
    while (own_state == OWN_QUEUED) @(posedge ring_clk);
    repeat (offset) @(posedge ring_clk);
    ring_rst_n <= #(RESET_SKEW_NS) 1'b0;
    repeat (min_ring_reset_cycles() - 1) @(posedge ring_clk);

    answered = own_state == OWN_RESPONDED;
    if (answered) begin
      value = own_response[31:0];
      error = own_response[51:50] == 2'd3;
      if (error) fail($sformatf("request at ring phase %0d answered with an error", offset));
      if (!write && value != model.counter[2]) fail($sformatf("read at ring phase %0d returned %08h, expected %08h", offset, value, model.counter[2]));
    end else if (own_state != OWN_LOST) begin
      fail($sformatf("request at ring phase %0d neither answered nor lost", offset));
    end
    own_state = OWN_IDLE;

    // The next request is already on ring_in when the reset ends.
    ring_issue(0, base_lo_addr(5), 0);
    @(posedge ring_clk);
    ring_rst_n <= #(RESET_SKEW_NS) 1'b1;
    ring_wait(value, error, lost);
    void'(model.read_register(base_lo_addr(5), expected));
    if (error || lost || value != expected) begin
      fail($sformatf("first access after a ring reset at phase %0d (%s): read %08h status %0d, expected %08h",
                     offset, write ? "write" : "read", value, error, expected));
    end

    if (write) begin
      reg_read(size_addr(7), value, error);
      if (value == new_size) void'(model.write_register(size_addr(7), new_size));
      else if (value != old_size) fail($sformatf("SIZE 7 after a ring reset at phase %0d reads %08h, neither %08h nor %08h",
                                                 offset, value, old_size, new_size));
      if (answered && value != new_size) fail($sformatf("write acknowledged at phase %0d did not take effect", offset));
    end
  endtask

  task automatic run_ring_reset();
    bit [31:0] value;
    bit [31:0] true_value;
    bit error;
    bit lost;
    bit answered;
    bring_up(8'd0, 8);
    reg_write(counter_addr(2), 32'h0000_3A5C);
    reg_write(base_lo_addr(5), 32'h5A5A_1234);
    ring_background_percent = 30;
    ring_out_ready_percent = 70;

    for (int offset = 0; offset <= 16; offset++) ring_reset_at(offset, 0);
    for (int offset = 0; offset <= 16; offset++) ring_reset_at(offset, 1);

    // forwarding keeps order with traffic of its own
    repeat (400) @(posedge ring_clk);
    note($sformatf("%0d forwarded flits checked", forwarded_checked));
    if (forwarded_checked < 100) fail("too few forwarded flits seen");

    // core reset across a ring read
    ring_background_percent = 0;
    ring_out_ready_percent = 100;
    for (int step = 0; step < 24; step++) begin
      true_value = {$urandom} & 32'hFFFF_FFFC;
      if (true_value == 0) true_value = 32'h4;
      reg_write(base_lo_addr(3), true_value);
      ring_issue(0, base_lo_addr(3), 0);
      if (step < 2) begin
        @(posedge core_clk);
        core_rst_n <= #(RESET_SKEW_NS) 1'b0;
      end else begin
        while (own_state == OWN_QUEUED) @(posedge core_clk);
        repeat ((step - 2) * 5) @(posedge core_clk);
        core_rst_n <= #(RESET_SKEW_NS) 1'b0;
      end
      repeat (min_core_reset_cycles()) @(posedge core_clk);
      answered = own_state == OWN_RESPONDED;
      if (!answered) begin
        fail($sformatf("read in flight at a core reset (step %0d) not answered before the reset ended", step));
        ring_wait(value, error, lost);
      end
      value = own_response[31:0];
      error = own_response[51:50] == 2'd3;
      if (!error && value != true_value) begin
        fail($sformatf("read across a core reset (step %0d) returned %08h with good status, true value %08h", step, value, true_value));
      end
      own_state = OWN_IDLE;
      ring_issue(0, REG_ID, 0);
      core_rst_n <= #(RESET_SKEW_NS) 1'b1;
      ring_wait(value, error, lost);
      if (!error && value != ID_VALUE) fail($sformatf("first read after a core reset (step %0d) returned %08h", step, value));
      ring_access(0, REG_ID, 0, value, error, lost);
      if (error || value != ID_VALUE) fail($sformatf("second read after a core reset (step %0d) returned %08h status %0d", step, value, error));
    end

    open_ingress(8'd0);
    reg_write(REG_BUFFER_ENABLE, 32'h1);
    configure_buffer(0, default_base(0), 32'h1000, 32'd0);
    next_seq = 8'd0;
    plan_clear();
    plan_draws(30, 1, 8, 0, 64);
    plan_window = 8;
    source_generating = 1;
    wait_drained(8000, "traffic after ring resets");
    check_registers("ring reset end", 1);
  endtask

  // reset of one or both domains at the minimum length, started at a core cycle offset from a ring request
  task automatic min_reset_at(int offset, int which);
    bit [31:0] value;
    bit error;
    bit lost;
    bit core_part;
    bit ring_part;
    core_part = which != 1;
    ring_part = which != 0;
    reg_write(base_lo_addr(3), 32'h0BAD_C0DC);
    ring_issue(0, base_lo_addr(3), 0);
    while (own_state == OWN_QUEUED) @(posedge core_clk);
    repeat (offset) @(posedge core_clk);
    fork
      if (core_part) begin
        core_rst_n <= #(RESET_SKEW_NS) 1'b0;
        repeat (min_core_reset_cycles()) @(posedge core_clk);
        core_rst_n <= #(RESET_SKEW_NS) 1'b1;
      end
      if (ring_part) begin
        @(posedge ring_clk);
        ring_rst_n <= #(RESET_SKEW_NS) 1'b0;
        repeat (min_ring_reset_cycles()) @(posedge ring_clk);
        ring_rst_n <= #(RESET_SKEW_NS) 1'b1;
      end
    join
    if (own_state == OWN_RESPONDED) begin
      value = own_response[31:0];
      error = own_response[51:50] == 2'd3;
      if (!error && value != 32'h0BAD_C0DC) fail($sformatf("read across a reset (offset %0d, kind %0d) returned %08h with good status", offset, which, value));
      if (error && !core_part) fail($sformatf("read across a ring reset (offset %0d) answered with an error", offset));
    end else if (own_state == OWN_ACCEPTED) begin
      if (ring_part) fail($sformatf("request still held after a ring reset (offset %0d, kind %0d)", offset, which));
      else ring_wait(value, error, lost);
    end
    own_state = OWN_IDLE;

    // first access after the reset
    ring_access(0, REG_ID, 0, value, error, lost);
    if (lost || (error && !core_part) || (!error && value != ID_VALUE)) begin
      fail($sformatf("first access after a reset (offset %0d, kind %0d): %08h status %0d", offset, which, value, error));
    end
    if (error) begin
      ring_access(0, REG_ID, 0, value, error, lost);
      if (error || value != ID_VALUE) fail($sformatf("second access after a reset (offset %0d, kind %0d): %08h status %0d", offset, which, value, error));
    end
  endtask

  task automatic run_min_reset();
    bit [31:0] value;
    bit error;
    bit lost;

    // random start: ports toggle before and during a reset of both domains at the minimum length
    random_drive = 1;
    wait_cycles(40);
    fork
      begin
        @(posedge core_clk);
        core_rst_n <= #(RESET_SKEW_NS) 1'b0;
        repeat (min_core_reset_cycles()) @(posedge core_clk);
        core_rst_n <= #(RESET_SKEW_NS) 1'b1;
      end
      begin
        @(posedge ring_clk);
        ring_rst_n <= #(RESET_SKEW_NS) 1'b0;
        repeat (min_ring_reset_cycles() - 1) @(posedge ring_clk);
        random_drive = 0;
        for (int s = 0; s < 64; s++) forward_expect[s].delete();
        own_state = OWN_IDLE;
        ring_presenting = 0;
        source_presenting = 0;
        ring_issue(0, REG_ID, 0);
        @(posedge ring_clk);
        ring_rst_n <= #(RESET_SKEW_NS) 1'b1;
      end
    join
    ring_wait(value, error, lost);
    if (lost || (!error && value != ID_VALUE)) fail($sformatf("first access after the random-start reset: %08h status %0d", value, error));
    check_registers("after the random-start reset", 2);

    for (int b = 0; b < 4; b++) configure_buffer(b, default_base(b), 32'h0010_0000, 32'd0);
    reg_write(REG_BUFFER_ENABLE, 32'hF);
    open_ingress(8'd17);
    next_seq = 8'd17;
    plan_clear();
    plan_draws(40, 4, 8, 0, 64);
    plan_window = 16;
    source_generating = 1;
    wait_drained(8000, "after the random-start reset");

    // core reset alone at the minimum length, in mid-traffic, then traffic at once
    plan_clear();
    plan_draws(200, 4, 8, 0, 64);
    plan_window = 16;
    source_generating = 1;
    wait_cycles(150);
    source_generating = 0;
    core_reset_pulse(min_core_reset_cycles());
    source_flush();
    for (int b = 0; b < 4; b++) configure_buffer(b, default_base(b), 32'h0010_0000, 32'd0);
    reg_write(REG_BUFFER_ENABLE, 32'hF);
    open_ingress(8'd77);
    next_seq = 8'd77;
    plan_clear();
    plan_draws(40, 4, 8, 0, 64);
    plan_window = 16;
    source_generating = 1;
    wait_drained(8000, "after a minimum core reset");

    // ring reset alone at the minimum length, with ring traffic
    ring_background_percent = 40;
    repeat (20) @(posedge ring_clk);
    ring_reset_pulse(min_ring_reset_cycles());
    check_reg(counter_addr(1), "after a minimum ring reset");
    ring_background_percent = 0;
    repeat (20) @(posedge ring_clk);

    // sweep the reset start across one ring access
    for (int offset = 0; offset < 96; offset++) min_reset_at(offset, 0);
    for (int offset = 0; offset < 96; offset += 8) min_reset_at(offset, 1);
    for (int offset = 0; offset < 96; offset += 3) min_reset_at(offset, 2);

    for (int b = 0; b < 2; b++) configure_buffer(b, default_base(b), 32'h0010_0000, 32'd0);
    reg_write(REG_BUFFER_ENABLE, 32'h3);
    open_ingress(8'd140);
    next_seq = 8'd140;
    plan_clear();
    plan_draws(30, 2, 8, 0, 64);
    plan_window = 16;
    source_generating = 1;
    wait_drained(8000, "after the reset sweep");
    check_registers("min reset end", 2);
  endtask

  // Releases seen while the model held allocation back, applied once the order is known
  function automatic void release_held_waves();
    string message;
    model.alloc_hold = 0;
    model.allocate_ready();
    for (; release_backlog > 0; release_backlog--) begin
      message = model.release_wave(model.retire_seq);
      if (message != "") fail(message);
    end
  endfunction

  // A counter write against one group of four waves to buffer 2, at a delay in core cycles after
  // the ring takes the request. The lead wave is sent last, so all four are waiting when the
  // allocator reaches them and form one group. The write must land before or after the whole
  // group. Returns 1 when the write came first and 0 when the group did.
  task automatic group_counter_race(int delay, output int outcome);
    bit [31:0] value;
    bit [31:0] new_counter;
    bit error;
    bit lost;
    wave_t waves [4];
    int total;

    l2_ready_percent = 0;
    model.alloc_hold = 1;
    next_draw++;
    total = 0;
    for (int p = 0; p < 4; p++) begin
      waves[p].seq = 8'(next_seq + p);
      waves[p].draw = next_draw;
      waves[p].prim = 16'(p);
      waves[p].buffer = 5'd2;
      waves[p].count = 7'(1 << p);
      total += 1 << p;
    end
    next_seq = 8'(next_seq + 4);

    for (int p = 1; p < 4; p++) push_wave(waves[p], 1);
    wait_sent(1000, "group race followers");
    wait_cycles(4);

    new_counter = 32'(100 * (delay + 1) + 16 * waves[0].seq);
    ring_issue(1, counter_addr(2), new_counter);
    while (own_state == OWN_QUEUED) @(posedge core_clk);
    repeat (delay) @(posedge core_clk);
    push_wave(waves[0], 1);
    ring_wait(value, error, lost);
    if (error) fail("counter write answered with an error");
    wait_sent(1000, "group race");
    wait_cycles(60);

    reg_read(counter_addr(2), value, error);
    if (value == new_counter + 32'(total)) begin
      outcome = 1;
      void'(model.write_register(counter_addr(2), new_counter));
      release_held_waves();
    end else if (value == new_counter) begin
      outcome = 0;
      release_held_waves();
      void'(model.write_register(counter_addr(2), new_counter));
    end else begin
      outcome = -1;
      fail($sformatf("COUNTER 2 after a write of %0d racing the group of waves %0d to %0d (%0d records) reads %0d, which splits the group",
                     new_counter, waves[0].seq, waves[3].seq, total, value));
      release_held_waves();
      void'(model.write_register(counter_addr(2), value));
    end
    l2_ready_percent = 100;
    wait_drained(2000, "group race");
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] last_value;
    bit [31:0] old_counter;
    bit [31:0] new_counter;
    bit error;
    bit lost;
    wave_t wave;
    bit [7:0] s;
    int write_first;
    int alloc_first;
    int first_outcome;
    int outcome;
    int turn;
    bring_up(8'd230, 4);
    next_seq = 8'd230;

    // empty waves alternating between buffers 0 and 1, wave 0 last
    s = next_seq;
    plan_clear();
    for (int n = 1; n < 48; n++) begin
      next_draw++;
      plan_add(8'(s + n), next_draw, 16'd0, 5'(n % 2), 7'(n % 6 == 0 ? $urandom_range(8, 1) : 0));
    end
    plan_add(s, 16'(next_draw - 47), 16'd0, 5'd0, 7'd0);
    next_seq = 8'(s + 48);
    plan_window = 1;
    source_generating = 1;
    wait_drained(4000, "empty waves");
    check_registers("empty waves", 2);

    // counter reads while waves allocate
    plan_clear();
    plan_draws(120, 4, 4, 0, 64);
    plan_window = 16;
    source_generating = 1;
    last_value = 0;
    while (source_busy()) begin
      reg_read(counter_addr(1), value, error);
      if (error || !model.counter_value_seen(1, value) || value < last_value) begin
        fail($sformatf("COUNTER 1 read %08h during traffic, not a value it held in order (last %08h)", value, last_value));
      end
      last_value = value;
    end
    wait_drained(8000, "counter reads");

    // a counter write against an allocation
    write_first = 0;
    alloc_first = 0;
    for (int delay = 0; delay < 40; delay += 3) begin
      l2_ready_percent = 0;
      model.alloc_hold = 1;
      old_counter = model.counter[2];
      new_counter = 32'(1000 * (delay + 1));
      ring_issue(1, counter_addr(2), new_counter);
      while (own_state == OWN_QUEUED) @(posedge core_clk);
      repeat (delay) @(posedge core_clk);
      wave = make_wave(next_seq++, 5'd2, 16);
      push_wave(wave, 1);
      ring_wait(value, error, lost);
      if (error) fail("counter write answered with an error");
      wait_sent(1000, "counter race");
      wait_cycles(60);
      reg_read(counter_addr(2), value, error);
      if (value == new_counter + 16) begin
        write_first++;
        void'(model.write_register(counter_addr(2), new_counter));
        release_held_waves();
      end else if (value == new_counter) begin
        alloc_first++;
        release_held_waves();
        void'(model.write_register(counter_addr(2), new_counter));
      end else begin
        fail($sformatf("COUNTER 2 after a write of %0d racing a 16-record wave reads %0d, neither serial order", new_counter, value));
        release_held_waves();
        void'(model.write_register(counter_addr(2), value));
      end
      l2_ready_percent = 100;
      wait_drained(2000, "counter race");
    end
    note($sformatf("counter write against allocation: write first %0d times, allocation first %0d times", write_first, alloc_first));

    // counter writes against groups of four
    // We find the delay at which the order turns, then step one cycle across it in every
    // slot group, so that the write meets each join inside a group in the cycle it matters.
    while (next_seq[1:0] != 2'd0) push_wave(make_wave(next_seq++, 5'd0, 0), 1);
    wait_drained(1000, "group race alignment");
    group_counter_race(0, first_outcome);
    turn = -1;
    for (int delay = 1; delay < 80 && turn < 0; delay++) begin
      group_counter_race(delay, outcome);
      if (outcome != first_outcome) turn = delay;
    end
    if (turn < 0) fail("counter write against a group: the order did not turn within 80 cycles");
    write_first = 0;
    alloc_first = 0;
    for (int delay = turn - 2; turn > 0 && delay <= turn + 1; delay++) begin
      for (int group = 0; group < 16; group++) begin
        group_counter_race(delay < 0 ? 0 : delay, outcome);
        if (outcome == 1) write_first++;
        if (outcome == 0) alloc_first++;
      end
    end
    note($sformatf("counter write against a group: order turns at a delay of %0d cycles, then write first %0d times, group first %0d times",
                   turn, write_first, alloc_first));
    if (turn > 0 && (write_first == 0 || alloc_first == 0)) fail("counter write against a group: the sweep did not cross the turn");

    // base and size change with waves in flight
    s = next_seq;
    push_wave(make_wave(s, 5'd1, 24), 1, -1, 2);
    for (int n = 1; n <= 5; n++) push_wave(make_wave(8'(s + n), 5'd1, 8 * n + 3), 1);
    wait_sent(2000, "base change");
    wait_cycles(100);
    reg_read(REG_STATUS, value, error);
    if (value[15:8] != 8'(s + 6)) fail($sformatf("STATUS alloc_seq %0d, expected %0d with the oldest wave incomplete", value[15:8], 8'(s + 6)));
    reg_write(base_lo_addr(1), 32'h7700_0040);
    reg_write(base_hi_addr(1), 32'h0000_0033);
    reg_write(size_addr(1), 32'd50);
    reg_write(counter_addr(1), 32'd30);
    for (int n = 6; n <= 8; n++) push_wave(make_wave(8'(s + n), 5'd1, 12), 1);
    push_beat(s, 16'(next_draw - 8), 0, 1, 24, 2);
    next_seq = 8'(s + 9);
    wait_drained(4000, "base change");
    check_registers("base change", 4);

    // overlapping buffers
    configure_buffer(2, 48'h0000_5500_0000, 32'd1000, 32'd0);
    configure_buffer(3, 48'h0000_5500_0020, 32'd1000, 32'd0);
    plan_clear();
    for (int n = 0; n < 24; n++) begin
      next_draw++;
      plan_add(next_seq++, next_draw, 16'd0, 5'(2 + n % 2), 7'($urandom_range(40, 1)));
    end
    plan_window = 8;
    source_generating = 1;
    wait_drained(8000, "overlapping buffers");

    // event counters set by writes
    reg_write(REG_EVENT_BEATS, 32'hFFFF_FFFE);
    reg_write(REG_EVENT_RETIRED, 32'h0000_1000);
    push_wave(make_wave(next_seq++, 5'd0, 24), 1);
    wait_drained(2000, "event wrap");
    check_registers("registers end", 4);
  endtask

  // model counterexamples

  function automatic beat_t wave_beat(wave_t wave, int index);
    beat_t item;
    item.seq = wave.seq;
    item.draw = wave.draw;
    item.prim = wave.prim;
    item.buffer = wave.buffer;
    item.count = wave.count;
    item.index = 3'(index);
    item.data = random_beat();
    item.credit = 0;
    item.ordinal = -1;
    return item;
  endfunction

  function automatic void apply_held_beats();
    int kind;
    foreach (held_beats[i]) begin
      kind = model.beat(held_beats[i].seq, held_beats[i].draw, held_beats[i].prim, held_beats[i].buffer,
                        held_beats[i].count, held_beats[i].index, held_beats[i].data);
      dropped_kind_count[kind]++;
    end
    held_beats.delete();
    beat_hold = 0;
  endfunction

  // A close of wave target against one beat of it, sent delay core cycles after the ring request is
  // issued. The request is accepted about two ring cycles later, so a small delay puts the beat
  // first. The model learns the order from the outcome. Returns 1 when the close acted first.
  task automatic close_race(bit [7:0] target, beat_t racer, int delay, bit must_act, output int outcome);
    bit [31:0] value;
    bit [31:0] flags;
    bit [31:0] info;
    bit [31:0] close_high;
    bit error;
    bit lost;
    bit acted;
    int waited;

    clear_errors();
    l2_ready_percent = 0;
    model.alloc_hold = 1;
    beat_hold = 1;
    ring_issue(1, REG_COMMAND, {16'd0, target, 8'd1});
    repeat (delay) @(posedge core_clk);
    source_queue.push_back(racer);
    ring_wait(value, error, lost);
    if (error || lost) fail($sformatf("close of wave %0d answered with status %0d, lost %0d", target, error, lost));
    wait_sent(1000, "close race");
    wait_cycles(60);

    reg_read(REG_ERROR_FLAGS, flags, error);
    reg_read(REG_CLOSE_INFO, info, error);
    reg_read(REG_CLOSE_ADDR_HI, close_high, error);
    if (flags[KIND_CLOSED] && close_high[31:24] != target) begin
      fail($sformatf("close naming wave %0d acted on wave %0d", target, close_high[31:24]));
    end
    acted = flags[KIND_CLOSED] && close_high[31:24] == target;
    if (must_act && !acted) fail($sformatf("close of incomplete wave %0d did nothing", target));
    outcome = acted && !info[16 + racer.index];

    model.alloc_hold = 0;
    if (outcome == 0) begin
      apply_held_beats();
      model.allocate_ready();
      model.close_oldest(target);
      release_held_waves();
    end else if (!flags[KIND_WINDOW]) begin
      model.allocate_ready();
      model.close_oldest(target);
      apply_held_beats();
      release_held_waves();
    end else begin
      model.allocate_ready();
      model.close_oldest(target);
      release_held_waves();
      apply_held_beats();
    end
    l2_ready_percent = 100;
    waited = 0;
    while (ab_retire_seq == target && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (ab_retire_seq == target) fail($sformatf("wave %0d not released after its close race", target));
    wait_cycles(60);
    check_reg(REG_CLOSE_INFO, "close race");
    check_reg(REG_CLOSE_ADDR_LO, "close race");
    check_reg(REG_CLOSE_ADDR_HI, "close race");
    check_reg(REG_ERROR_FLAGS, "close race");
    check_reg(REG_FIRST_ERROR, "close race");
  endtask

  task automatic run_model_cases();
    bit [7:0] stuck;
    wave_t wave;
    wave_t younger;
    int outcome;
    int turn;
    int kept;
    bring_up(8'd40, 4);
    next_seq = 8'd40;

    // lost empty wave, nothing in flight
    push_wave(make_wave(next_seq, 5'd0, 24), 1);
    next_seq++;
    wait_drained(1000, "before the lost empty wave");
    stuck = next_seq;
    next_seq++;
    wait_cycles(40);
    if (ab_retire_seq != stuck) fail($sformatf("retire at %0d, expected to wait at wave %0d", ab_retire_seq, stuck));
    clear_errors();
    reg_write(REG_COMMAND, {16'd0, stuck, 8'd1});
    wait_drained(1000, "close of a lost empty wave");
    if (ab_retire_seq != next_seq) fail($sformatf("empty wave %0d with its only beat lost did not retire after its close", stuck));
    check_reg(REG_CLOSE_INFO, "lost empty wave");
    check_reg(REG_CLOSE_ADDR_HI, "lost empty wave");
    check_reg(REG_ERROR_FLAGS, "lost empty wave");
    check_reg(REG_FIRST_ERROR, "lost empty wave");
    push_wave(make_wave(next_seq, 5'd1, 40), 1);
    next_seq++;
    wait_drained(1000, "after the lost empty wave");

    // header against close
    // We step the header one cycle at a time across the close, so that the close meets it in the
    // ingress pipeline, in its cycle and while the allocator has not yet reached the wave.
    turn = -1;
    for (int delay = 0; delay < 80 && (turn < 0 || delay <= turn + 3); delay++) begin
      stuck = next_seq;
      wave = make_wave(stuck, 5'(delay % 4), 16);
      next_seq++;
      close_race(stuck, wave_beat(wave, 0), delay, 1, outcome);
      wait_drained(2000, "header against close");
      if (delay == 0 && outcome != 0) fail("close acted before a header sent ahead of its request");
      if (outcome == 1 && turn < 0) turn = delay;
    end
    if (turn < 0) fail("header against close: the close never came first within 80 cycles");
    note($sformatf("header against close: the close comes first from a delay of %0d cycles", turn));

    // unkept beats in the write buffer at release
    // An empty or fully clipped wave follows an eight-beat wave while it is read, at every
    // alignment, and its slot is reused six times. A stale write would show as a younger wave's
    // wrong data.
    configure_buffer(3, default_base(3), 32'd0, 32'd0);
    for (int g = 0; g < 128; g++) begin
      l2_ready_percent = g < 64 ? 100 : 50;
      push_wave(make_wave(next_seq, 5'd0, 64), 1);
      wait_sent(1000, "wave ahead of an unkept beat");
      wait_cycles(g % 8);
      if (g % 2 == 0) push_wave(make_wave(8'(next_seq + 1), 5'd1, 0), 1);
      else push_wave(make_wave(8'(next_seq + 1), 5'd3, 1 + (g / 2) % 16), 1);
      push_wave(make_wave(8'(next_seq + 2), 5'd2, 8 + g % 9), 1);
      next_seq = 8'(next_seq + 3);
      wait_drained(2000, "unkept beat at release");
    end
    l2_ready_percent = 100;

    // clipped wave, unkept beat after the last kept read
    for (int step = 0; step < 24; step++) begin
      kept = step < 12 ? 8 : 20;
      reg_write(size_addr(2), model.counter[2] + 32'(kept));
      wave = make_wave(next_seq, 5'd2, 64);
      push_wave(wave, 1, -1, 7);
      next_seq++;
      wait_sent(1000, "clipped wave");
      wait_cycles(step % 12);
      if (ab_retire_seq != wave.seq) fail($sformatf("clipped wave %0d released before its last beat", wave.seq));
      push_beat(wave.seq, wave.draw, wave.prim, wave.buffer, wave.count, 7);
      wait_drained(1000, "clipped wave with a late unkept beat");
    end
    reg_write(size_addr(2), 32'h0010_0000);

    // close against the named wave's own completion
    // The younger wave is also incomplete, so a close that slipped onto it would act.
    turn = -1;
    for (int delay = 0; delay < 80 && (turn < 0 || delay <= turn + 3); delay++) begin
      stuck = next_seq;
      wave = make_wave(stuck, 5'd1, 16);
      younger = make_wave(8'(stuck + 1), 5'd2, 16);
      push_wave(wave, 1, -1, 1);
      push_wave(younger, 1, -1, 1);
      next_seq = 8'(stuck + 2);
      wait_sent(1000, "close against completion");
      wait_cycles(30);
      if (ab_retire_seq != stuck) fail($sformatf("retire at %0d, expected to wait at wave %0d", ab_retire_seq, stuck));
      close_race(stuck, wave_beat(wave, 1), delay, 0, outcome);
      if (delay == 0 && outcome != 0) fail("close acted on a wave completed ahead of its request");
      if (outcome == 1 && turn < 0) turn = delay;
      push_beat(younger.seq, younger.draw, younger.prim, younger.buffer, younger.count, 1);
      wait_drained(2000, "wave behind a close race");
    end
    if (turn < 0) fail("close against completion: the close never came first within 80 cycles");
    note($sformatf("close against completion: the close comes first from a delay of %0d cycles", turn));
    check_registers("model cases end", 4);
  endtask

  // main

  initial begin
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    cycle = 0;
    own_state = OWN_IDLE;
    next_draw = 16'd100;

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "bank": run_bank();
      "alternate": run_alternate();
      "l2_stall": run_l2_stall();
      "core_reset": run_core_reset();
      "malformed": run_malformed();
      "ring_reset": run_ring_reset();
      "min_reset": run_min_reset();
      "registers": run_registers();
      "close": run_close();
      "model_cases": run_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.outstanding != 0) fail($sformatf("%0d expected records never written:%s", model.outstanding, model.missing_records()));
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d beats, %0d waves allocated, %0d records written, %0d clipped", beats_transferred,
                   model.waves_allocated, model.records_written, model.records_clipped));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
