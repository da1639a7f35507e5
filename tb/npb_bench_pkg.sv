// State shared by the testbench's agents and scoreboard
package npb_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import npb_ref_model::*;

  // Own generator, so that runs repeat whatever seeds $urandom
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 0) begin
        return 0;
      end
      value = next();
      return int'({1'b0, value[62:32]} % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One accepted command and what the link models saw of it
  class command_record;
    int id;
    command_t command;
    int accept_cycle;
    int link_resets_at_accept;
    int port;
    int requests_seen;
    int first_header_cycle;
    bit may_be_lost;
    int beats_returned;
    bit last_beat_error;
    int return_cycle;
    bit request_done[9];
    bit request_error[9];
    bit request_error_optional[9];
    int request_done_cycle[9];
    int request_stamp[9];
    int request_epoch[9];

    function new(int id_value, command_t command_value, int cycle_value, int link_resets);
      id = id_value;
      command = command_value;
      accept_cycle = cycle_value;
      link_resets_at_accept = link_resets;
      port = -1;
      requests_seen = 0;
      first_header_cycle = -1;
      may_be_lost = 0;
      beats_returned = 0;
      last_beat_error = 0;
      return_cycle = -1;
      for (int r = 0; r < 9; r++) begin
        request_done[r] = 0;
        request_error[r] = 0;
        request_error_optional[r] = 0;
        request_done_cycle[r] = -1;
        request_stamp[r] = 0;
        request_epoch[r] = -1;
      end
    endfunction
  endclass

  // One completion as the link model will send it
  class completion_plan;
    logic [63:0] first;
    logic [63:0] last;
    logic [2:0] status;
    bit has_data;
    int extra_dwords;
    int byte_count;
    bit closes;
    bit error;
    bit withhold;
    bit stale;
    bit arrival_after;
    int delay;

    function new(logic [63:0] first_value, logic [63:0] last_value, int byte_count_value);
      first = first_value;
      last = last_value;
      status = STATUS_SC;
      has_data = 1;
      extra_dwords = 0;
      byte_count = byte_count_value;
      closes = 0;
      error = 0;
      withhold = 0;
      stale = 0;
      arrival_after = 0;
      delay = 0;
    endfunction

    function int dwords();
      return has_data ? dword_count(first, last) + extra_dwords : 0;
    endfunction

    function int beats();
      return has_data ? (dwords() + 7) / 8 : 1;
    endfunction
  endclass

  // A request taken by a link model
  class link_request;
    command_record record;
    int index;
    logic [7:0] tag;
    logic [63:0] first;
    logic [63:0] last;
    completion_plan plans[$];
    int due;

    function new(command_record record_value, int index_value, logic [7:0] tag_value);
      record = record_value;
      index = index_value;
      tag = tag_value;
      first = request_first(record.command, index);
      last = request_last(record.command, index);
      due = 0;
    endfunction
  endclass

  // Completion split policies
  localparam int SPLIT_SINGLE = 0;
  localparam int SPLIT_RANDOM = 1;
  localparam int SPLIT_128 = 2;
  localparam int SPLIT_LAST_BOUNDARY = 3;
  localparam int SPLIT_64 = 4;

  // Error plans, keyed by a request's first byte
  localparam int PLAN_UR = 1;
  localparam int PLAN_CA = 2;
  localparam int PLAN_TIMEOUT = 3;
  localparam int PLAN_OVERLONG = 4;
  localparam int PLAN_MISMATCH = 5;
  localparam int PLAN_SECOND_FIRST = 6;
  localparam int PLAN_LATE_FULL = 7;
  localparam int PLAN_STAMP = 8;

  // Link controller behaviour of one port
  class link_profile;
    int ready_percent;
    int latency_min;
    int latency_max;
    bit ready_while_inactive;
    int gap_percent;
    int split;
    bit reorder;
    bit completion_hold;
    int credit_delay_min;
    int credit_delay_max;
    bit credit_hold;
    int arrive_percent;
    int commit_percent;
    int commit_lag;
    bit commit_hold;
    int device_write_percent;
    bit idle_rid_device;
    int error_percent;

    function new();
      ready_percent = 100;
      latency_min = 40;
      latency_max = 80;
      ready_while_inactive = 0;
      gap_percent = 0;
      split = SPLIT_128;
      reorder = 0;
      completion_hold = 0;
      credit_delay_min = 10;
      credit_delay_max = 40;
      credit_hold = 0;
      arrive_percent = 5;
      commit_percent = 50;
      commit_lag = 0;
      commit_hold = 0;
      device_write_percent = 30;
      idle_rid_device = 0;
      error_percent = 0;
    endfunction
  endclass

  // Time and verdict
  int cycle;
  int failures;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Commands
  command_t command_queue[$];
  command_record stream_queue[64][$];
  command_record unclaimed[$];
  int next_command_id;
  int commands_accepted;
  int commands_returned;
  int commands_lost;
  int beats_returned;
  int beats_in_error;
  int beats_held_by_order;
  int last_return_cycle;

  // Port configuration, as written over the ring
  logic [31:0] port_ctrl[4];
  logic [63:0] port_bar[4];
  logic [15:0] requester_id[4];
  logic [15:0] device_id[4];
  bit no_requests[4];

  // Link state seen by the scoreboard
  int link_resets;
  int link_epoch[4];
  int commit_cycle[4][$];
  int requests_taken[4];
  int posted_pending[4];

  // Completions sent that COUNT[K] must show, since the last rst_core_n
  int injected_drops[4];
  int injected_errors[4];

  // Stimulus settings
  link_profile profile[4];
  int ret_ready_percent;
  int command_gap_percent;
  int error_plan[logic [63:0]];
  bit held_request[logic [63:0]];
  int idle_tag_completions[4];
  bit first_cycle_extras[4];
  int credit_release_requests[4];
  int credit_release_cycle[4];
  int posted_requests[4];
  int withheld_reused[4];
  bit core_reset_pending;
  int core_clear_cycle;
  int lose_window_end;
  int last_link_down_cycle;

  // Register ring messages
  logic [49:0] ring_to_send[$];
  logic [49:0] ring_in_flight[$];
  int ring_posted;
  int ring_received;
  logic [31:0] ring_read_data[int];
  real ring_accept_ns;

  function automatic int port_allowance(int port);
    return int'(port_ctrl[port][23:16]);
  endfunction

  // Work over the command tables, kept out of line because Verilator inlines package functions
  class bench_state;

    static function void initialise();
      failures = 0;
      command_queue.delete();
      for (int s = 0; s < 64; s++) begin
        stream_queue[s].delete();
      end
      unclaimed.delete();
      next_command_id = 0;
      commands_accepted = 0;
      commands_returned = 0;
      commands_lost = 0;
      beats_returned = 0;
      beats_in_error = 0;
      beats_held_by_order = 0;
      last_return_cycle = 0;
      link_resets = 0;
      for (int k = 0; k < 4; k++) begin
        port_ctrl[k] = 32'h0000_4000;
        port_bar[k] = 64'd0;
        requester_id[k] = 16'd0;
        device_id[k] = 16'd0;
        no_requests[k] = 0;
        link_epoch[k] = 0;
        commit_cycle[k].delete();
        requests_taken[k] = 0;
        posted_pending[k] = 0;
        injected_drops[k] = 0;
        injected_errors[k] = 0;
        profile[k] = new();
        idle_tag_completions[k] = 0;
        first_cycle_extras[k] = 0;
        credit_release_requests[k] = 0;
        credit_release_cycle[k] = -1;
        posted_requests[k] = 0;
        withheld_reused[k] = 0;
      end
      ret_ready_percent = 70;
      command_gap_percent = 0;
      error_plan.delete();
      held_request.delete();
      core_reset_pending = 0;
      core_clear_cycle = -1;
      lose_window_end = -1;
      last_link_down_cycle = -1000;
      ring_to_send.delete();
      ring_in_flight.delete();
      ring_posted = 0;
      ring_received = 0;
      ring_read_data.delete();
      ring_accept_ns = 0.0;
    endfunction

    // Ports disabled and counters cleared by rst_core_n; BAR and IDs stay as they were until
    // rewritten, since headers launched before the reset has acted still carry them
    static function void reset_registers();
      for (int k = 0; k < 4; k++) begin
        port_ctrl[k] = register_reset_value(8'(16 * k));
        injected_drops[k] = 0;
        injected_errors[k] = 0;
      end
    endfunction

    // Command accepted on the command link
    static function void accept_command(int id, command_t command);
      command_record record;
      record = new(id, command, cycle, link_resets);
      record.may_be_lost = (cycle < lose_window_end);
      stream_queue[command.stream].push_back(record);
      unclaimed.push_back(record);
      commands_accepted++;
    endfunction

    // Commands that a reset may lose: taken and not yet seen at any port
    static function void mark_unclaimed_may_be_lost();
      foreach (unclaimed[i]) begin
        unclaimed[i].may_be_lost = 1;
      end
    endfunction

    static function int commands_outstanding();
      int count;
      count = 0;
      for (int s = 0; s < 64; s++) begin
        count += stream_queue[s].size();
      end
      return count;
    endfunction

    // Commands that must still return
    static function int firm_outstanding();
      int count;
      count = 0;
      for (int s = 0; s < 64; s++) begin
        foreach (stream_queue[s][i]) begin
          if (!(stream_queue[s][i].may_be_lost && stream_queue[s][i].port < 0)) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    static function void drop_lost_commands();
      int count;
      count = 0;
      for (int s = 0; s < 64; s++) begin
        count += stream_queue[s].size();
        stream_queue[s].delete();
      end
      foreach (unclaimed[i]) begin
        if (!unclaimed[i].may_be_lost) begin
          fail($sformatf("command %0d neither returned nor lost", unclaimed[i].id));
        end
      end
      unclaimed.delete();
      commands_lost += count;
      note($sformatf("%0d commands lost to a reset", count));
    endfunction

    // After rst_core_n every command not yet returned is lost
    static function void flush_after_core_reset();
      int count;
      count = 0;
      for (int s = 0; s < 64; s++) begin
        count += stream_queue[s].size();
        stream_queue[s].delete();
      end
      unclaimed.delete();
      commands_lost += count;
      note($sformatf("core reset: %0d commands lost", count));
    endfunction

    static function void report_outstanding();
      int shown;
      shown = 0;
      for (int s = 0; s < 64; s++) begin
        foreach (stream_queue[s][i]) begin
          command_record record;
          record = stream_queue[s][i];
          if (shown < 8) begin
            note($sformatf("outstanding: command %0d stream %0d offset %h length %0d port %0d requests %0d beats %0d",
                           record.id, s, record.command.offset, int'(record.command.len_m1) + 1, record.port,
                           record.requests_seen, record.beats_returned));
          end
          shown++;
        end
      end
    endfunction

  endclass

  function automatic void report_outstanding();
    bench_state::report_outstanding();
  endfunction

  function automatic void initialise();
    bench_state::initialise();
  endfunction

  function automatic void reset_registers();
    bench_state::reset_registers();
  endfunction

  function automatic void accept_command(int id, command_t command);
    bench_state::accept_command(id, command);
  endfunction

  function automatic void mark_unclaimed_may_be_lost();
    bench_state::mark_unclaimed_may_be_lost();
  endfunction

  function automatic int commands_outstanding();
    return bench_state::commands_outstanding();
  endfunction

  function automatic int firm_outstanding();
    return bench_state::firm_outstanding();
  endfunction

  function automatic void drop_lost_commands();
    bench_state::drop_lost_commands();
  endfunction

  function automatic void flush_after_core_reset();
    bench_state::flush_after_core_reset();
  endfunction

endpackage
