// Tridymite-RWF reference model

package rwf_model_pkg;

  localparam int REGISTERS = 136;
  localparam int NO_REGISTER = -1;
  localparam real FOREVER = 1.0e18;

  typedef struct {
    logic rst_n;
    logic dec_valid;
    logic [1:0] dec_op_valid;
    logic [1:0] dec_save;
    logic [1:0] dec_restore;
    logic dec_checkpoint;
    logic [3:0] dec_src_valid;
    logic [19:0] dec_src_name;
    logic [1:0] dec_dst_valid;
    logic [9:0] dec_dst_name;
    logic [1:0] cmt_valid;
    logic cmt_flush;
    logic [2:0] cmt_flush_id;
    logic cmt_flush_all;
    logic [2:0] cmt_window;
    logic cmt_release;
    logic [1:0] wb_valid;
    logic [13:0] wb_tag;
    logic [127:0] wb_data;
    logic sf_cmd_valid;
    logic sf_cmd_fill;
    logic [2:0] sf_cmd_window;
    logic sf_wdata_ready;
    logic sf_rdata_valid;
    logic [127:0] sf_rdata;
    logic sf_rdata_poison;
  } rwf_inputs;

  typedef struct {
    logic dec_ready;
    logic [1:0] opd_valid;
    logic [1:0] opd_dst_valid;
    logic [13:0] opd_dst_tag;
    logic [3:0] opd_src_valid;
    logic [3:0] opd_ready;
    logic [27:0] opd_tag;
    logic [255:0] opd_data;
    logic opd_checkpoint;
    logic [2:0] opd_checkpoint_id;
    logic sf_cmd_ready;
    logic sf_wdata_valid;
    logic [127:0] sf_wdata;
    logic sf_rdata_ready;
    logic sf_done;
  } rwf_outputs;

  // Translate a name in a window
  function automatic int register_of(int name, int window);
    if (name == 0) return NO_REGISTER;
    if (name < 8) return 128 + name;
    if (name < 24) return 16 * window + name - 8;
    return 16 * ((window + 1) % 8) + name - 24;
  endfunction

  function automatic string register_text(int index);
    if (index == NO_REGISTER) return "%g0";
    if (index >= 128) return $sformatf("g%0d", index - 128);
    return $sformatf("w%0d", index);
  endfunction

  // Own generator, so that every simulator draws the same stimulus
  class rwf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int count);
      longint unsigned draw;
      if (count <= 1) return 0;
      draw = next() >> 11;
      return int'(draw % longint'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [63:0] word();
      return next();
    endfunction
  endclass

  // Group offered by decode
  class rwf_group;
    bit [1:0] op_valid;
    bit [1:0] save;
    bit [1:0] restore;
    bit checkpoint;
    bit [3:0] src_valid;
    bit [4:0] src_name[4];
    bit [1:0] dst_valid;
    bit [4:0] dst_name[2];
    int wb_latency[2];
    bit hold_checkpoint;
    int label;

    function new();
      op_valid = 2'b01;
      wb_latency[0] = 0;
      wb_latency[1] = 0;
      label = -1;
    endfunction

    function int operations();
      return op_valid[1] ? 2 : 1;
    endfunction
  endclass

  class rwf_operation;
    int order;
    int group;
    int slot;
    int label;
    bit save;
    bit restore;
    bit [1:0] src_valid;
    bit [4:0] src_name[2];
    int src_register[2];
    bit has_tag;
    bit [4:0] dst_name;
    int dst_register;
    bit [6:0] tag;
    bit presented;
    int presented_cycle;
    bit written;
    int written_edge;
    bit [63:0] data;
    bit committed;
    bit killed;
    int wb_latency;
  endclass

  // Part of a group that renames in one cycle
  class rwf_part;
    rwf_operation ops[$];
    bit [1:0] slots;
    bit takes_checkpoint;
    int checkpoint_window;
    bit hold_checkpoint;
    int accept_edge;
    int group;
    int label;
    bit late_reported;
  endclass

  class rwf_checkpoint;
    int id;
    int kill_order;
    int window;
    int presented_cycle;
    bit hold;
    int release_edge;
    int flush_edge;
    int label;
  endclass

  // Test handles apart from other terms. Verilator 5.046 gets a null comparison
  // wrong inside && and ||, so conditions call these instead.
  function automatic bit no_group(rwf_group group);
    if (group == null) return 1;
    return 0;
  endfunction

  function automatic bit no_operation(rwf_operation op);
    if (op == null) return 1;
    return 0;
  endfunction

  function automatic bit no_checkpoint(rwf_checkpoint checkpoint);
    if (checkpoint == null) return 1;
    return 0;
  endfunction

  // Values a register may hold over time, for reads across clock domains
  class rwf_history;
    int unsigned values[$];
    real starts[$];
    real ends[$];

    function void set(int unsigned value, real at, real settle);
      foreach (ends[i]) begin
        if (ends[i] >= FOREVER) ends[i] = at + settle;
      end
      values.push_back(value);
      starts.push_back(at);
      ends.push_back(FOREVER);
    endfunction

    function void add(int unsigned value, real at);
      values.push_back(value);
      starts.push_back(at);
      ends.push_back(FOREVER);
    endfunction

    function bit allows(int unsigned value, real start, real stop);
      foreach (values[i]) begin
        if (values[i] == value && starts[i] <= stop && ends[i] >= start) return 1;
      end
      return 0;
    endfunction

    function string describe(real start, real stop);
      string text;
      text = "";
      foreach (values[i]) begin
        if (starts[i] <= stop && ends[i] >= start) text = {text, $sformatf(" 0x%0h", values[i])};
      end
      return text;
    endfunction

    function void trim(real limit);
      for (int i = values.size() - 1; i >= 0; i--) begin
        if (ends[i] < limit) begin
          values.delete(i);
          starts.delete(i);
          ends.delete(i);
        end
      end
    endfunction
  endclass

  class rwf_model;
    int depth;
    int errors;
    int error_limit;
    bit trace;
    int trace_from;
    int trace_to;
    int checks;
    int unchecked_reads;
    real clk_period;

    // register values
    bit [63:0] value[REGISTERS];
    bit known[REGISTERS];

    // rename side
    int rename_window;
    int next_checkpoint;
    int order;
    int group_count;
    rwf_part pending[$];
    rwf_operation live[$];
    rwf_checkpoint checkpoints[$];
    int last_present_cycle;
    int entry_free_from[$];
    int checkpoint_freed_edge[$];
    int entry_commit_edge[64];
    int bank_next[3];
    int drain_done_edge;
    int last_free_from;
    int full_flush_edge;
    int full_flush_until;
    int full_flush_drain_edge;
    bit short_before;
    int last_activity_edge;
    int reset_group_count;
    int group_of_last_part;
    int split_accept_edge;

    // last step
    rwf_operation presented_now[$];
    rwf_checkpoint new_checkpoints[$];
    bit accepted_now;
    int edge_index;
    real edge_time;

    // clk reset
    bit reset_seen;
    int reset_fall;
    int reset_rise;
    int recovery_until;
    real reset_assert_time[$];
    real reset_release_time[$];

    // spill and fill engine
    bit sf_busy;
    bit sf_fill;
    int sf_window;
    int sf_beat;
    int sf_accept_edge;
    int sf_last_edge;
    int sf_done_cycle;
    bit sf_started;
    bit sf_held;
    bit sf_taken_now;

    // APB registers
    rwf_history status;
    rwf_history error_tag;
    int error_edges[$];
    int last_error_edge;

    // statistics
    int accepted_operations;
    int offered_cycles;
    bit entries_short_now;
    bit entries_short_before;
    int offered_tight_cycles;
    int stalled_cycles;
    int latency_max;
    int latency_min;
    int presented_parts;
    int presented_parts_total;
    int checkpoint_stalls;

    // reached cases
    int seen_split;
    int seen_checkpoint_parts;
    int seen_lane_zero;
    int seen_lane_store;
    int seen_lane_value;
    int seen_lane_at_load;
    int seen_lane_tag;
    int seen_writebacks;
    int seen_dropped_at_flush;
    int seen_errors;
    int seen_commits;
    int seen_flushes;
    int seen_flushes_before_present;
    int seen_full_flushes;
    int seen_releases;
    int seen_late_parts;
    int seen_spill_beats;
    int seen_fill_beats;
    int seen_resets;

    function new(real period);
      clk_period = period;
      depth = 32;
      error_limit = 30;
      errors = 0;
      checks = 0;
      unchecked_reads = 0;
      trace = 0;
      trace_from = 0;
      trace_to = 0;
      order = 0;
      group_count = 0;
      short_before = 0;
      last_activity_edge = 0;
      group_of_last_part = -1;
      presented_parts_total = 0;
      accepted_now = 0;
      edge_index = 0;
      edge_time = 0.0;
      reset_fall = 0;
      reset_rise = -1;
      sf_fill = 0;
      sf_window = 0;
      sf_beat = 0;
      sf_accept_edge = 0;
      sf_last_edge = -1000;
      sf_started = 0;
      sf_held = 0;
      sf_taken_now = 0;
      seen_split = 0;
      seen_checkpoint_parts = 0;
      seen_lane_zero = 0;
      seen_lane_store = 0;
      seen_lane_value = 0;
      seen_lane_at_load = 0;
      seen_lane_tag = 0;
      seen_writebacks = 0;
      seen_dropped_at_flush = 0;
      seen_errors = 0;
      seen_commits = 0;
      seen_flushes = 0;
      seen_flushes_before_present = 0;
      seen_full_flushes = 0;
      seen_releases = 0;
      seen_late_parts = 0;
      seen_spill_beats = 0;
      seen_fill_beats = 0;
      seen_resets = 0;
      for (int i = 0; i < REGISTERS; i++) value[i] = '0;
      status = new();
      error_tag = new();
      status.set(0, 0.0, 0.0);
      error_tag.set(0, 0.0, 0.0);
      for (int i = 0; i < REGISTERS; i++) known[i] = 0;
      reset_seen = 0;
      recovery_until = -1;
      clear_statistics();
      hard_reset(0.0);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("BENCH ERROR edge %0d: %s", edge_index, text);
    endfunction

    function void note(string text);
      if (trace && edge_index >= trace_from && edge_index <= trace_to) $display("TRACE %0d: %s", edge_index, text);
    endfunction

    function void report();
      $display("reached: %0d parts (%0d split parts, %0d with a checkpoint, %0d later than at once)",
               presented_parts_total, seen_split, seen_checkpoint_parts, seen_late_parts);
      $display("reached: lanes %0d zero, %0d committed value, %0d producer value (%0d written at the load edge), %0d producer tag",
               seen_lane_zero, seen_lane_store, seen_lane_value, seen_lane_at_load, seen_lane_tag);
      $display("reached: %0d writebacks (%0d dropped at a flush, %0d errors), %0d commits, %0d releases, %0d flushes, %0d full flushes",
               seen_writebacks, seen_dropped_at_flush, seen_errors, seen_commits, seen_releases, seen_flushes, seen_full_flushes);
      $display("reached: %0d spill beats, %0d fill beats, %0d clk resets, %0d clk edges", seen_spill_beats, seen_fill_beats, seen_resets, edge_index);
    endfunction

    function void clear_statistics();
      accepted_operations = 0;
      offered_cycles = 0;
      offered_tight_cycles = 0;
      stalled_cycles = 0;
      latency_max = 0;
      latency_min = 1000;
      presented_parts = 0;
      checkpoint_stalls = 0;
    endfunction

    // Reset the clk domain
    function void hard_reset(real at);
      foreach (pending[i]) foreach (pending[i].ops[j]) pending[i].ops[j].killed = 1;
      foreach (live[i]) live[i].killed = 1;
      pending.delete();
      live.delete();
      checkpoints.delete();
      entry_free_from.delete();
      checkpoint_freed_edge.delete();
      error_edges.delete();
      for (int i = 0; i < 64; i++) entry_commit_edge[i] = -1000;
      for (int i = 0; i < 3; i++) bank_next[i] = 0;
      for (int i = 0; i < REGISTERS; i++) known[i] = 0;
      rename_window = 0;
      next_checkpoint = 0;
      reset_group_count = group_count;
      last_present_cycle = -1000;
      split_accept_edge = -1000;
      short_before = 0;
      drain_done_edge = 0;
      last_free_from = 0;
      full_flush_edge = -1000;
      full_flush_until = -1000;
      full_flush_drain_edge = -1000;
      sf_busy = 0;
      sf_done_cycle = -1000;
      last_error_edge = -1000;
      status.set(0, at, 0.0);
      error_tag.set(0, at, 0.0);
    endfunction

    // Record a committed value
    function void set_value(int index, bit [63:0] data);
      value[index] = data;
      known[index] = 1;
    endfunction

    function bit quiet(int margin);
      return pending.size() == 0 && !sf_busy && edge_index > last_activity_edge + margin
             && edge_index > drain_done_edge + margin && !reset_seen;
    endfunction

    function int unsigned state_value();
      int unsigned result;
      result = rename_window & 7;
      result |= (checkpoints.size() & 15) << 8;
      result |= ((depth - live.size()) & 63) << 16;
      return result;
    endfunction

    // Count entries a rename cannot take
    function int entries_in_use(int rename_edge);
      int count;
      count = live.size();
      foreach (entry_free_from[i]) if (entry_free_from[i] > rename_edge) count++;
      return count;
    endfunction

    function int checkpoints_in_use(int rename_edge);
      int count;
      count = checkpoints.size();
      foreach (checkpoint_freed_edge[i]) if (checkpoint_freed_edge[i] >= rename_edge - 1) count++;
      return count;
    endfunction

    function int part_entries(rwf_part part);
      int count;
      count = 0;
      foreach (part.ops[i]) if (part.ops[i].has_tag) count++;
      return count;
    endfunction

    // Count what the accepted groups leave
    function int spare_entries(int at_edge);
      int count;
      count = depth - entries_in_use(at_edge + 1);
      foreach (pending[i]) count -= part_entries(pending[i]);
      return count;
    endfunction

    function int spare_checkpoints(int at_edge);
      int count;
      count = 8 - checkpoints_in_use(at_edge + 1);
      foreach (pending[i]) if (pending[i].takes_checkpoint) count--;
      return count;
    endfunction

    function void trim(int at_edge);
      for (int i = entry_free_from.size() - 1; i >= 0; i--)
        if (entry_free_from[i] < at_edge - 4) entry_free_from.delete(i);
      for (int i = checkpoint_freed_edge.size() - 1; i >= 0; i--)
        if (checkpoint_freed_edge[i] < at_edge - 4) checkpoint_freed_edge.delete(i);
      while (error_edges.size() > 0 && error_edges[0] < at_edge - 4000) void'(error_edges.pop_front());
      status.trim(edge_time - 20000.0);
      error_tag.trim(edge_time - 20000.0);
    endfunction

    // Accept a group
    function void accept(rwf_inputs in, rwf_group offered, int at_edge);
      rwf_operation ops[$];
      rwf_operation op;
      rwf_part part;
      int window;
      int window_before[2];
      bit is_split;
      bit needs_checkpoint;
      bit [1:0] valid;

      valid = in.dec_op_valid;
      if (valid != 2'b01 && valid != 2'b11) begin
        fail($sformatf("bench offered dec_op_valid %b", valid));
        return;
      end
      window = rename_window;
      for (int s = 0; s < 2; s++) begin
        if (!valid[s]) continue;
        op = new();
        op.order = order++;
        op.group = group_count;
        op.slot = s;
        op.label = offered != null ? offered.label : -1;
        op.wb_latency = offered != null ? offered.wb_latency[s] : 0;
        op.save = in.dec_save[s];
        op.restore = in.dec_restore[s];
        window_before[s] = window;
        for (int i = 0; i < 2; i++) begin
          op.src_valid[i] = in.dec_src_valid[2 * s + i];
          op.src_name[i] = in.dec_src_name[5 * (2 * s + i) +: 5];
          op.src_register[i] = register_of(op.src_name[i], window);
        end
        if (op.save) window = (window + 7) % 8;
        if (op.restore) window = (window + 1) % 8;
        op.dst_name = in.dec_dst_name[5 * s +: 5];
        op.has_tag = in.dec_dst_valid[s] && op.dst_name != 0;
        op.dst_register = op.has_tag ? register_of(op.dst_name, window) : NO_REGISTER;
        ops.push_back(op);
      end
      rename_window = window;

      needs_checkpoint = in.dec_checkpoint;
      foreach (ops[i]) if (ops[i].save || ops[i].restore) needs_checkpoint = 1;
      is_split = 0;
      if (ops.size() == 2 && (ops[0].save || ops[0].restore)) begin
        if (ops[1].save || ops[1].restore) is_split = 1;
        for (int i = 0; i < 2; i++)
          if (ops[0].has_tag && ops[1].src_valid[i] && ops[1].src_name[i] == ops[0].dst_name) is_split = 1;
      end

      if (is_split) begin
        split_accept_edge = at_edge;
        for (int s = 0; s < 2; s++) begin
          part = new();
          part.ops.push_back(ops[s]);
          part.slots = s == 0 ? 2'b01 : 2'b10;
          part.takes_checkpoint = s == 0 ? needs_checkpoint : 1'b0;
          part.checkpoint_window = window_before[0];
          part.hold_checkpoint = offered != null ? offered.hold_checkpoint : 0;
          part.accept_edge = at_edge;
          part.group = group_count;
          part.label = offered != null ? offered.label : -1;
          pending.push_back(part);
        end
      end else begin
        part = new();
        foreach (ops[i]) part.ops.push_back(ops[i]);
        part.slots = valid;
        part.takes_checkpoint = needs_checkpoint;
        part.checkpoint_window = window_before[0];
        part.hold_checkpoint = offered != null ? offered.hold_checkpoint : 0;
        part.accept_edge = at_edge;
        part.group = group_count;
        part.label = offered != null ? offered.label : -1;
        pending.push_back(part);
      end
      group_count++;
      accepted_operations += ops.size();
      accepted_now = 1;
      last_activity_edge = at_edge;
    endfunction

    // Commit, release and flush
    function void commit_oldest(int at_edge);
      rwf_operation op;
      int bank;
      int slot;
      int free_from;
      if (live.size() == 0) begin
        fail("bench committed with no live entry");
        return;
      end
      op = live.pop_front();
      seen_commits++;
      if (!op.written) fail($sformatf("bench committed unwritten tag 0x%0h", op.tag));
      op.committed = 1;
      set_value(op.dst_register, op.data);
      note($sformatf("commit tag 0x%0h group %0d slot %0d to %s = 0x%0h", op.tag, op.group, op.slot, register_text(op.dst_register), op.data));
      entry_commit_edge[op.tag[5:0]] = at_edge;
      bank = op.dst_register >= 128 ? 2 : op.dst_register % 2;
      slot = at_edge + 1 > bank_next[bank] ? at_edge + 1 : bank_next[bank];
      bank_next[bank] = slot + 1;

      // Let entries free in allocation order. A drained entry may wait for an older one.
      free_from = slot + 8 > last_free_from ? slot + 8 : last_free_from;
      last_free_from = free_from;
      entry_free_from.push_back(free_from);
      if (free_from > drain_done_edge) drain_done_edge = free_from;
      last_activity_edge = at_edge;
    endfunction

    function void release_oldest(int at_edge);
      if (checkpoints.size() == 0) begin
        fail("bench released with no live checkpoint");
        return;
      end
      void'(checkpoints.pop_front());
      checkpoint_freed_edge.push_back(at_edge);
      seen_releases++;
      last_activity_edge = at_edge;
    endfunction

    function int find_checkpoint(int id);
      foreach (checkpoints[i]) if (checkpoints[i].id == id) return i;
      return -1;
    endfunction

    function void kill_pending();
      foreach (pending[i]) foreach (pending[i].ops[j]) pending[i].ops[j].killed = 1;
      pending.delete();
      last_present_cycle = -1000;
    endfunction

    function void flush_to(int index, int at_edge);
      rwf_checkpoint target;
      target = checkpoints[index];
      seen_flushes++;
      note($sformatf("flush to checkpoint %0d, window %0d", target.id, target.window));
      kill_pending();
      for (int i = live.size() - 1; i >= 0; i--) begin
        if (live[i].order >= target.kill_order) begin
          live[i].killed = 1;
          entry_free_from.push_back(at_edge + 2);
          live.delete(i);
        end
      end
      while (checkpoints.size() > index) begin
        void'(checkpoints.pop_back());
        checkpoint_freed_edge.push_back(at_edge);
      end
      next_checkpoint = target.id;
      rename_window = target.window;
      last_activity_edge = at_edge;
    endfunction

    // A flush may name a checkpoint whose group is accepted and not yet presented. The interface
    // numbers checkpoints in allocation order, so the number of each pending group's checkpoint is
    // known. It does not say how soon after acceptance the checkpoint is taken; the block takes it
    // when the group renames, and the bench flushes one no sooner than two edges after acceptance.
    function int find_pending_checkpoint(int id, int at_edge);
      int next;
      next = next_checkpoint;
      foreach (pending[i]) begin
        if (!pending[i].takes_checkpoint) continue;
        if (next == id) return pending[i].accept_edge <= at_edge - 2 ? i : -1;
        next = (next + 1) % 8;
      end
      return -1;
    endfunction

    // Kill the pending group that took the checkpoint and every younger one. Presented operations
    // and live checkpoints are older, and stay.
    function void flush_to_pending(int index, int id, int at_edge);
      rwf_part target;
      target = pending[index];
      seen_flushes++;
      seen_flushes_before_present++;
      note($sformatf("flush to checkpoint %0d of group %0d before it is presented, window %0d", id, target.group,
                     target.checkpoint_window));
      while (pending.size() > index) begin
        foreach (pending[pending.size() - 1].ops[j]) pending[pending.size() - 1].ops[j].killed = 1;
        void'(pending.pop_back());
      end
      next_checkpoint = id;
      rename_window = target.checkpoint_window;
      last_activity_edge = at_edge;
    endfunction

    function void flush_all(int window, int at_edge);
      kill_pending();
      foreach (live[i]) begin
        live[i].killed = 1;
        entry_free_from.push_back(at_edge + 2);
      end
      live.delete();
      while (checkpoints.size() > 0) begin
        void'(checkpoints.pop_back());
        checkpoint_freed_edge.push_back(at_edge);
      end
      next_checkpoint = 0;
      rename_window = window;
      full_flush_edge = at_edge;
      seen_full_flushes++;
      note($sformatf("full flush, window %0d", window));
      full_flush_until = (drain_done_edge > at_edge + 2 ? drain_done_edge : at_edge + 2) + 4;

      // The last committed entry of a bank cannot drain before its slot, one per bank per cycle
      full_flush_drain_edge = -1000;
      for (int b = 0; b < 3; b++) if (bank_next[b] - 1 > full_flush_drain_edge) full_flush_drain_edge = bank_next[b] - 1;
      last_activity_edge = at_edge;
    endfunction

    function void error_event(bit [6:0] tag, int at_edge);
      real settle;
      settle = 6.0 * clk_period;
      status.set(1, edge_time, settle);
      if (last_error_edge == at_edge) error_tag.add(tag, edge_time);
      else error_tag.set(tag, edge_time, settle);
      last_error_edge = at_edge;
      error_edges.push_back(at_edge);
      seen_errors++;
    endfunction

    function void writeback(bit [6:0] tag, bit [63:0] data, int at_edge, rwf_operation dying[$]);
      seen_writebacks++;
      foreach (dying[i]) begin
        if (dying[i].presented && dying[i].has_tag && dying[i].tag[5:0] == tag[5:0]) begin
          // Accept either outcome for a stale generation here, because none is specified.
          if (dying[i].tag != tag) status.add(1, edge_time);
          seen_dropped_at_flush++;
          return;
        end
      end
      foreach (live[i]) begin
        if (live[i].tag[5:0] == tag[5:0]) begin
          if (live[i].tag == tag && !live[i].written) begin
            live[i].written = 1;
            live[i].written_edge = at_edge;
            live[i].data = data;
            note($sformatf("writeback tag 0x%0h = 0x%0h", tag, data));
            return;
          end
          break;
        end
      end
      error_event(tag, at_edge);
    endfunction

    // Clear RB_ERROR unless errors met the write
    function void clear_status(real start, real stop);
      int first;
      int last;
      int hits;
      first = edge_index - int'((edge_time - start) / clk_period) - 1;
      last = edge_index;
      hits = 0;
      foreach (error_edges[i]) if (error_edges[i] >= first && error_edges[i] <= last) hits++;
      if (hits == 0) begin
        status.set(0, start, stop - start);
      end else if (hits < last - first + 1) begin
        status.add(0, start);
      end
    endfunction

    // Check one operand lane
    function void check_lane(rwf_operation op, int i, int lane, rwf_outputs now, int load_edge);
      int index;
      rwf_operation producer;
      logic ready;
      logic [6:0] tag;
      logic [63:0] data;
      string where;

      ready = now.opd_ready[lane];
      tag = now.opd_tag[7 * lane +: 7];
      data = now.opd_data[64 * lane +: 64];
      index = op.src_register[i];
      where = $sformatf("group %0d slot %0d lane %0d (name %0d, %s, label %0d)",
                        op.group, op.slot, lane, op.src_name[i], register_text(index), op.label);
      checks++;
      if (index == NO_REGISTER) begin
        seen_lane_zero++;
        if (ready !== 1'b1 || data !== 64'd0)
          fail($sformatf("%s: expected ready 1 data 0, saw ready %b data 0x%0h", where, ready, data));
        return;
      end
      producer = null;
      for (int k = live.size() - 1; k >= 0; k--) begin
        if (live[k].dst_register == index) begin
          producer = live[k];
          break;
        end
      end
      if (producer != null) begin
        if (producer.written && producer.written_edge <= load_edge) begin
          seen_lane_value++;
          if (producer.written_edge == load_edge) seen_lane_at_load++;
          if (ready !== 1'b1 || data !== producer.data)
            fail($sformatf("%s: expected value 0x%0h of tag 0x%0h (written at edge %0d, load edge %0d), saw ready %b data 0x%0h tag 0x%0h",
                           where, producer.data, producer.tag, producer.written_edge, load_edge, ready, data, tag));
        end else begin
          seen_lane_tag++;
          if (ready !== 1'b0 || tag !== producer.tag)
            fail($sformatf("%s: expected tag 0x%0h not ready (load edge %0d), saw ready %b tag 0x%0h data 0x%0h",
                           where, producer.tag, load_edge, ready, tag, data));
        end
      end else begin
        seen_lane_store++;
        if (ready !== 1'b1)
          fail($sformatf("%s: expected the committed value, saw ready %b tag 0x%0h", where, ready, tag));
        else if (known[index] && data !== value[index])
          fail($sformatf("%s: expected committed value 0x%0h, saw 0x%0h", where, value[index], data));
      end
    endfunction

    function void present(rwf_part part, rwf_outputs now, int cycle);
      int load_edge;
      int slot;
      int latency;
      logic [6:0] tag;
      rwf_checkpoint checkpoint;

      load_edge = cycle - 1;
      latency = load_edge - part.accept_edge;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      // Hold every part to L of at most 5, also after a wait for resources, because the block
      // accepts a group only when it can rename it at once
      if (latency > 5)
        fail($sformatf("group %0d slot %0d accepted at edge %0d loaded at edge %0d: latency %0d above 5",
                       part.group, part.ops[0].slot, part.accept_edge, load_edge, latency));
      presented_parts++;
      presented_parts_total++;
      if (part.slots != 2'b11 && part.ops[0].group == group_of_last_part) seen_split++;
      group_of_last_part = part.ops[0].group;
      if (part.takes_checkpoint) seen_checkpoint_parts++;
      if (cycle > part.accept_edge + 5) seen_late_parts++;
      if (now.opd_valid !== part.slots)
        fail($sformatf("group %0d: opd_valid %b, expected %b", part.group, now.opd_valid, part.slots));
      foreach (part.ops[k]) begin
        rwf_operation op;
        op = part.ops[k];
        slot = op.slot;
        if (now.opd_src_valid[2 * slot +: 2] !== op.src_valid)
          fail($sformatf("group %0d slot %0d: opd_src_valid %b, expected %b",
                         op.group, slot, now.opd_src_valid[2 * slot +: 2], op.src_valid));
        if (now.opd_dst_valid[slot] !== op.has_tag)
          fail($sformatf("group %0d slot %0d: opd_dst_valid %b, expected %b",
                         op.group, slot, now.opd_dst_valid[slot], op.has_tag));
        for (int i = 0; i < 2; i++) if (op.src_valid[i]) check_lane(op, i, 2 * slot + i, now, load_edge);
        op.presented = 1;
        op.presented_cycle = cycle;
        if (op.has_tag) begin
          tag = now.opd_dst_tag[7 * slot +: 7];
          if ($isunknown(tag)) begin
            fail($sformatf("group %0d slot %0d: unknown opd_dst_tag", op.group, slot));
            tag = 0;
          end
          if (tag[5:0] >= depth) fail($sformatf("group %0d slot %0d: tag 0x%0h names no entry", op.group, slot, tag));
          foreach (live[j]) if (live[j].tag[5:0] == tag[5:0])
            fail($sformatf("group %0d slot %0d: tag 0x%0h already held by live group %0d", op.group, slot, tag, live[j].group));
          if (entry_commit_edge[tag[5:0]] >= cycle - 4)
            fail($sformatf("group %0d slot %0d: entry of tag 0x%0h reused before its drain", op.group, slot, tag));
          op.tag = tag;
          live.push_back(op);
        end
        presented_now.push_back(op);
      end
      if (now.opd_checkpoint !== part.takes_checkpoint) begin
        fail($sformatf("group %0d: opd_checkpoint %b, expected %b", part.group, now.opd_checkpoint, part.takes_checkpoint));
      end else if (part.takes_checkpoint) begin
        if (now.opd_checkpoint_id !== next_checkpoint[2:0])
          fail($sformatf("group %0d: opd_checkpoint_id %0d, expected %0d", part.group, now.opd_checkpoint_id, next_checkpoint));
        if (checkpoints.size() >= 8) fail($sformatf("group %0d: a ninth checkpoint was taken", part.group));
        checkpoint = new();
        checkpoint.id = next_checkpoint;
        checkpoint.kill_order = part.ops[0].order;
        checkpoint.window = part.checkpoint_window;
        checkpoint.presented_cycle = cycle;
        checkpoint.hold = part.hold_checkpoint;
        checkpoint.release_edge = -1;
        checkpoint.flush_edge = -1;
        checkpoint.label = part.label;
        checkpoints.push_back(checkpoint);
        new_checkpoints.push_back(checkpoint);
        next_checkpoint = (next_checkpoint + 1) % 8;
      end
      last_present_cycle = cycle;
      last_activity_edge = cycle;
    endfunction

    function void check_operands(rwf_outputs now, int at_edge);
      int cycle;
      int expected;
      rwf_part head;

      cycle = at_edge + 1;

      // Expect opd_checkpoint low with no group presented, because it describes the presented group.
      if (now.opd_valid === 2'b00 && now.opd_checkpoint !== 1'b0)
        fail($sformatf("opd_checkpoint %b with no group presented", now.opd_checkpoint));
      if (pending.size() == 0) begin
        if (now.opd_valid !== 2'b00) fail($sformatf("opd_valid %b with no group due", now.opd_valid));
        return;
      end
      head = pending[0];
      expected = head.accept_edge + 5;
      if (last_present_cycle + 1 > expected) expected = last_present_cycle + 1;
      if (now.opd_valid === 2'b00) begin
        if (cycle >= expected && !head.late_reported) begin
          fail($sformatf("group %0d (label %0d) accepted at edge %0d not presented in cycle %0d (entries in use %0d, needs %0d, checkpoints in use %0d, needs %0d)",
                         head.group, head.label, head.accept_edge, cycle, entries_in_use(cycle - 4), part_entries(head),
                         checkpoints_in_use(cycle - 4), head.takes_checkpoint));
          head.late_reported = 1;
        end
        if (cycle >= expected && head.takes_checkpoint && checkpoints_in_use(cycle - 4) >= 8) checkpoint_stalls++;
        if (cycle > expected + 500) begin
          fail($sformatf("group %0d never presented", head.group));
          void'(pending.pop_front());
        end
        return;
      end
      if (cycle < expected)
        fail($sformatf("group %0d accepted at edge %0d presented early, in cycle %0d (expected %0d)",
                       head.group, head.accept_edge, cycle, expected));
      void'(pending.pop_front());
      present(head, now, cycle);
    endfunction

    // Check a spill beat
    function void check_spill_beat(logic [127:0] beat);
      int low;
      int high;
      low = register_of(16 + 2 * sf_beat, sf_window);
      high = register_of(17 + 2 * sf_beat, sf_window);
      checks++;
      if ((known[low] && beat[63:0] !== value[low]) || (known[high] && beat[127:64] !== value[high]) || $isunknown(beat) && known[low] && known[high])
        fail($sformatf("spill window %0d beat %0d: saw 0x%0h, expected 0x%0h_%0h (known %b%b)",
                       sf_window, sf_beat, beat, value[high], value[low], known[high], known[low]));
    endfunction

    // Find the earliest edge at which the last committed entry can have drained
    function int drain_empty_edge();
      int last;
      last = -1000;
      for (int b = 0; b < 3; b++) if (bank_next[b] - 1 > last) last = bank_next[b] - 1;
      return last;
    endfunction

    function void step_spill_fill(rwf_inputs in, rwf_outputs previous, rwf_outputs now, int at_edge);
      int cycle;
      bit taken;
      cycle = at_edge + 1;

      if (in.sf_cmd_valid === 1'b1 && previous.sf_cmd_ready === 1'b1) begin
        if (sf_busy) fail("spill/fill command accepted while the engine was busy");
        sf_busy = 1;
        sf_fill = in.sf_cmd_fill;
        sf_window = in.sf_cmd_window;
        note($sformatf("%s command for window %0d", in.sf_cmd_fill ? "fill" : "spill", in.sf_cmd_window));
        sf_beat = 0;
        sf_accept_edge = at_edge;
        sf_last_edge = -1000;
        sf_done_cycle = -1000;
        sf_started = 0;
        sf_held = 1;
        last_activity_edge = at_edge;
      end

      taken = 0;
      if (sf_busy && !sf_fill && sf_beat < 8) begin
        if (sf_started && in.sf_wdata_ready !== 1'b1) sf_held = 0;
        if (previous.sf_wdata_valid === 1'b1 && in.sf_wdata_ready === 1'b1) begin
          taken = 1;
          sf_beat++;
          seen_spill_beats++;
          if (sf_beat == 8) sf_last_edge = at_edge;
        end
      end
      if (sf_busy && sf_fill && sf_beat < 8 && at_edge > sf_accept_edge) begin
        if (in.sf_rdata_valid !== 1'b1 && sf_beat > 0) sf_held = 0;
        if (in.sf_rdata_valid === 1'b1 && previous.sf_rdata_ready === 1'b1) begin
          taken = 1;
          set_value(register_of(16 + 2 * sf_beat, sf_window), in.sf_rdata[63:0]);
          set_value(register_of(17 + 2 * sf_beat, sf_window), in.sf_rdata[127:64]);
          note($sformatf("fill window %0d beat %0d: %s = 0x%0h, %s = 0x%0h", sf_window, sf_beat,
                         register_text(register_of(16 + 2 * sf_beat, sf_window)), in.sf_rdata[63:0],
                         register_text(register_of(17 + 2 * sf_beat, sf_window)), in.sf_rdata[127:64]));
          sf_beat++;
          seen_fill_beats++;
          if (sf_beat == 8) sf_last_edge = at_edge;
        end
      end
      sf_taken_now = taken;

      // check sf_done
      if (now.sf_done === 1'b1) begin
        if (!(sf_busy && sf_beat == 8 && cycle >= sf_last_edge + 1 && cycle <= sf_last_edge + 2))
          fail($sformatf("sf_done in cycle %0d out of place (beats %0d, last beat at edge %0d)", cycle, sf_beat, sf_last_edge));
        else begin
          sf_busy = 0;
          sf_done_cycle = cycle;
          last_activity_edge = at_edge;
        end
      end else if (now.sf_done !== 1'b0) begin
        fail("sf_done unknown");
      end else if (sf_busy && sf_beat == 8 && cycle >= sf_last_edge + 2) begin
        fail($sformatf("sf_done missing after the last beat at edge %0d", sf_last_edge));
        sf_busy = 0;
        sf_done_cycle = cycle;
      end
      if (now.sf_done === 1'b1 && previous.sf_done === 1'b1) fail("sf_done longer than one cycle");

      // check spill beats
      if (now.sf_wdata_valid === 1'b1) begin
        if (!(sf_busy && !sf_fill && sf_beat < 8)) fail($sformatf("sf_wdata_valid with no spill beat due (beats %0d)", sf_beat));
        else begin
          if (cycle <= drain_empty_edge())
            fail($sformatf("sf_wdata_valid in cycle %0d before the drain can be empty (last drain at edge %0d at the earliest)",
                           cycle, drain_empty_edge()));
          sf_started = 1;
          check_spill_beat(now.sf_wdata);
        end
      end else if (now.sf_wdata_valid !== 1'b0) begin
        fail("sf_wdata_valid unknown");
      end else if (sf_busy && !sf_fill && sf_beat < 8) begin
        if (previous.sf_wdata_valid === 1'b1 && !taken) fail($sformatf("spill beat %0d withdrawn before it was taken", sf_beat));
        if (sf_held && taken && sf_beat > 0) fail($sformatf("spill beat %0d late with sf_wdata_ready held high", sf_beat));
      end

      // check fill beats
      if (now.sf_rdata_ready === 1'b1) begin
        if (!(sf_busy && sf_fill && sf_beat < 8)) fail($sformatf("sf_rdata_ready with no fill beat due (beats %0d)", sf_beat));
        else if (cycle <= drain_empty_edge())
          fail($sformatf("sf_rdata_ready in cycle %0d before the drain can be empty (last drain at edge %0d at the earliest)",
                         cycle, drain_empty_edge()));
      end else if (now.sf_rdata_ready !== 1'b0) begin
        fail("sf_rdata_ready unknown");
      end else if (sf_busy && sf_fill && sf_beat > 0 && sf_beat < 8 && sf_held && taken) begin
        fail($sformatf("fill beat %0d not taken in the next cycle with sf_rdata_valid held high", sf_beat));
      end

      // check sf_cmd_ready
      if (sf_busy && cycle > sf_accept_edge) begin
        if (now.sf_cmd_ready !== 1'b0) fail("sf_cmd_ready high while the engine is busy");
      end else if (!sf_busy && cycle >= sf_done_cycle + 2 && cycle > recovery_until) begin
        if (now.sf_cmd_ready !== 1'b1) fail("sf_cmd_ready low with the engine idle");
      end

      if (sf_busy && cycle > sf_accept_edge + 400) begin
        fail("spill/fill command did not finish");
        sf_busy = 0;
      end
    endfunction

    // Count what the accepted groups surely leave, with no drained, released or flushed resource back yet
    function int sure_spare_entries();
      int count;
      count = depth - live.size();
      foreach (pending[i]) count -= part_entries(pending[i]);
      return count;
    endfunction

    function int sure_spare_checkpoints();
      int count;
      count = 8 - checkpoints.size();
      foreach (pending[i]) if (pending[i].takes_checkpoint) count--;
      return count;
    endfunction

    function void check_dec_ready(rwf_outputs now, int at_edge, bit offered_valid, bit flushed, bit short_unflushed);
      int cycle;
      bit must_low;
      bit may_low;
      string reason;
      cycle = at_edge + 1;

      must_low = (cycle == full_flush_edge + 1) || (sf_busy && cycle > sf_accept_edge) || (cycle == sf_done_cycle)
                 || (cycle > full_flush_edge && cycle <= full_flush_drain_edge);
      reason = "full flush, drain or spill/fill";
      may_low = must_low || cycle <= full_flush_until || cycle == sf_done_cycle + 1 || cycle <= recovery_until;

      // Hold the cycle after a split group low. Allow either level when a flush at the accept edge
      // killed the group, and allow low when the group left too few resources before a flush at its
      // accept edge freed some, because dec_ready is a register.
      if (split_accept_edge == at_edge && flushed) may_low = 1;
      if (split_accept_edge == at_edge && !flushed && !must_low) begin
        must_low = 1;
        reason = "split group accepted at the last edge";
      end
      if (flushed && short_unflushed) may_low = 1;
      if (!must_low && (sure_spare_entries() < 2 || sure_spare_checkpoints() < 1)) begin
        must_low = 1;
        reason = $sformatf("at most %0d free entries and %0d free checkpoints after the accepted groups",
                           sure_spare_entries(), sure_spare_checkpoints());
      end

      // Allow a shortage from before the last edge, because dec_ready is a register.
      if (short_before) may_low = 1;
      short_before = spare_entries(at_edge) < 2 || spare_checkpoints(at_edge) < 1;
      if (short_before) may_low = 1;
      may_low = may_low || must_low;

      if (must_low && now.dec_ready !== 1'b0)
        fail($sformatf("dec_ready %b in cycle %0d, expected low (%s)", now.dec_ready, cycle, reason));
      if (!may_low && now.dec_ready !== 1'b1)
        fail($sformatf("dec_ready %b in cycle %0d with free entries and checkpoints (spare %0d, %0d)",
                       now.dec_ready, cycle, spare_entries(at_edge), spare_checkpoints(at_edge)));
    endfunction

    // Apply what edge e sampled, then check the outputs of cycle e + 1
    function void step(int at_edge, real at_time, rwf_inputs in, rwf_outputs previous, rwf_outputs now, rwf_group offered);
      int commits;
      int index;
      int early;
      bit full;
      bit flush;
      rwf_operation dying[$];
      bit checking;
      bit short_unflushed;

      edge_index = at_edge;
      edge_time = at_time;
      presented_now.delete();
      new_checkpoints.delete();
      accepted_now = 0;
      trim(at_edge);

      // follow the clk reset
      if (in.rst_n !== 1'b1 && !reset_seen) begin
        reset_seen = 1;
        reset_fall = at_edge;
        reset_rise = -1;
      end
      if (reset_seen && in.rst_n === 1'b1 && reset_rise < 0 && at_edge > reset_fall) reset_rise = at_edge;
      if (reset_seen) begin
        if (at_edge == reset_fall + 2) begin
          hard_reset(at_time);
          reset_assert_time.push_back(at_time);
          seen_resets++;
        end
        if (at_edge >= reset_fall + 2) begin
          if (now.dec_ready !== 1'b0 || now.sf_cmd_ready !== 1'b0 || now.sf_rdata_ready !== 1'b0 ||
              now.opd_valid !== 2'b00 || now.sf_wdata_valid !== 1'b0 || now.sf_done !== 1'b0)
            fail($sformatf("ports not idle in reset: dec_ready %b sf_cmd_ready %b sf_rdata_ready %b opd_valid %b sf_wdata_valid %b sf_done %b",
                           now.dec_ready, now.sf_cmd_ready, now.sf_rdata_ready, now.opd_valid, now.sf_wdata_valid, now.sf_done));
        end
        if (reset_rise >= 0 && at_edge == reset_rise + 1) begin
          reset_seen = 0;
          recovery_until = reset_rise + 3;
          reset_release_time.push_back(at_time);
          last_activity_edge = at_edge;
        end
        if (at_edge >= reset_fall + 2) return;
      end
      checking = !reset_seen;

      // accept
      if (in.dec_valid === 1'b1) begin
        offered_cycles++;
        // Count a refused cycle as short of entries only when the model agrees, at this edge or
        // at the one before, where the registered dec_ready was decided; an accepted group
        // always counts, because its entries were there
        entries_short_now = spare_entries(at_edge) < (offered != null ? 2 * offered.operations() : 2);
        if (previous.dec_ready !== 1'b1 && (entries_short_now || entries_short_before)) offered_tight_cycles++;
        entries_short_before = entries_short_now;
        if (previous.dec_ready !== 1'b1) stalled_cycles++;
      end
      if (in.dec_valid === 1'b1 && previous.dec_ready === 1'b1) accept(in, offered, at_edge);
      if (trace && edge_index >= trace_from && edge_index <= trace_to)
        note($sformatf("dec_valid %b ready %b op %b sr %b/%b cp %b src %b dst %b | cmt %b flush %b/%0d all %b/%0d rel %b | wb %b %h | pend %0d live %0d ckpt %0d spare %0d/%0d | seen ready %b opd %b cp %b/%0d",
                       in.dec_valid, previous.dec_ready, in.dec_op_valid, in.dec_save, in.dec_restore, in.dec_checkpoint, in.dec_src_valid, in.dec_dst_valid,
                       in.cmt_valid, in.cmt_flush, in.cmt_flush_id, in.cmt_flush_all, in.cmt_window, in.cmt_release, in.wb_valid, in.wb_tag,
                       pending.size(), live.size(), checkpoints.size(), spare_entries(at_edge), spare_checkpoints(at_edge),
                       now.dec_ready, now.opd_valid, now.opd_checkpoint, now.opd_checkpoint_id));

      short_unflushed = spare_entries(at_edge) < 2 || spare_checkpoints(at_edge) < 1;

      // commit before the flush
      commits = in.cmt_valid == 2'b11 ? 2 : (in.cmt_valid == 2'b01 ? 1 : 0);
      for (int i = 0; i < commits; i++) commit_oldest(at_edge);

      full = in.cmt_flush_all === 1'b1;
      flush = in.cmt_flush === 1'b1 && !full;
      if (in.cmt_release === 1'b1 && !full) release_oldest(at_edge);
      index = -1;
      early = -1;
      if (flush) begin
        index = find_checkpoint(in.cmt_flush_id);
        if (index < 0) early = find_pending_checkpoint(in.cmt_flush_id, at_edge);
        if (index < 0 && early < 0) begin
          fail($sformatf("bench flushed checkpoint %0d, which is not live", in.cmt_flush_id));
          flush = 0;
        end
      end
      if (full) foreach (live[i]) dying.push_back(live[i]);
      if (flush && index >= 0) foreach (live[i]) if (live[i].order >= checkpoints[index].kill_order) dying.push_back(live[i]);

      // apply writebacks, pipe 0 first
      for (int p = 0; p < 2; p++)
        if (in.wb_valid[p] === 1'b1) writeback(in.wb_tag[7 * p +: 7], in.wb_data[64 * p +: 64], at_edge, dying);

      if (full) flush_all(in.cmt_window, at_edge);
      else if (flush && index >= 0) flush_to(index, at_edge);
      else if (flush) flush_to_pending(early, in.cmt_flush_id, at_edge);

      // check the next cycle
      if (checking) begin
        step_spill_fill(in, previous, now, at_edge);
        check_operands(now, at_edge);
        check_dec_ready(now, at_edge, in.dec_valid === 1'b1, full || flush, short_unflushed);
      end
    endfunction
  endclass

endpackage
