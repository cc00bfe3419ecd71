// Tridymite-RWF top-level testbench

module rwf_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import rwf_model_pkg::*;

  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_OFFSET = 1.37;
  localparam int APB_LIMIT = 12;

  // Run on past the printed errors, so that every phase and figure is still reached
  localparam int ERROR_STOP = 2000;

  // clocks, resets and scan
  logic clk;
  logic rst_n;
  logic pclk;
  logic preset_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // decode
  logic dec_valid;
  logic dec_ready;
  logic [1:0] dec_op_valid;
  logic [1:0] dec_save;
  logic [1:0] dec_restore;
  logic dec_checkpoint;
  logic [3:0] dec_src_valid;
  logic [19:0] dec_src_name;
  logic [1:0] dec_dst_valid;
  logic [9:0] dec_dst_name;

  // commit, flush and release
  logic [1:0] cmt_valid;
  logic cmt_flush;
  logic [2:0] cmt_flush_id;
  logic cmt_flush_all;
  logic [2:0] cmt_window;
  logic cmt_release;

  // writeback
  logic [1:0] wb_valid;
  logic [13:0] wb_tag;
  logic [127:0] wb_data;

  // operands
  logic [1:0] opd_valid;
  logic [1:0] opd_dst_valid;
  logic [13:0] opd_dst_tag;
  logic [3:0] opd_src_valid;
  logic [3:0] opd_ready;
  logic [27:0] opd_tag;
  logic [255:0] opd_data;
  logic opd_checkpoint;
  logic [2:0] opd_checkpoint_id;

  // spill and fill
  logic sf_cmd_valid;
  logic sf_cmd_ready;
  logic sf_cmd_fill;
  logic [2:0] sf_cmd_window;
  logic sf_wdata_valid;
  logic sf_wdata_ready;
  logic [127:0] sf_wdata;
  logic sf_rdata_valid;
  logic sf_rdata_ready;
  logic [127:0] sf_rdata;
  logic sf_rdata_poison;
  logic sf_done;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  rwf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_op_valid(dec_op_valid),
    .dec_save(dec_save),
    .dec_restore(dec_restore),
    .dec_checkpoint(dec_checkpoint),
    .dec_src_valid(dec_src_valid),
    .dec_src_name(dec_src_name),
    .dec_dst_valid(dec_dst_valid),
    .dec_dst_name(dec_dst_name),
    .cmt_valid(cmt_valid),
    .cmt_flush(cmt_flush),
    .cmt_flush_id(cmt_flush_id),
    .cmt_flush_all(cmt_flush_all),
    .cmt_window(cmt_window),
    .cmt_release(cmt_release),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_data(wb_data),
    .opd_valid(opd_valid),
    .opd_dst_valid(opd_dst_valid),
    .opd_dst_tag(opd_dst_tag),
    .opd_src_valid(opd_src_valid),
    .opd_ready(opd_ready),
    .opd_tag(opd_tag),
    .opd_data(opd_data),
    .opd_checkpoint(opd_checkpoint),
    .opd_checkpoint_id(opd_checkpoint_id),
    .sf_cmd_valid(sf_cmd_valid),
    .sf_cmd_ready(sf_cmd_ready),
    .sf_cmd_fill(sf_cmd_fill),
    .sf_cmd_window(sf_cmd_window),
    .sf_wdata_valid(sf_wdata_valid),
    .sf_wdata_ready(sf_wdata_ready),
    .sf_wdata(sf_wdata),
    .sf_rdata_valid(sf_rdata_valid),
    .sf_rdata_ready(sf_rdata_ready),
    .sf_rdata(sf_rdata),
    .sf_rdata_poison(sf_rdata_poison),
    .sf_done(sf_done),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // The first ID read sets the depth that later reads are held to
  bit depth_known = 1'b0;

  rwf_model model;
  rwf_random random;
  real clk_period;
  bit clocks_on = 1'b0;
  string test_name;
  int bench_errors;

  // Report a bench failure
  function automatic void bench_fail(string text);
    bench_errors++;
    $display("BENCH ERROR: %s", text);
  endfunction

  // Run the clocks
  initial begin
    clk = 0;
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    wait (clocks_on);
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Core side on clk

  int edge_count;
  real edge_at;
  event stepped;
  rwf_inputs drive;
  rwf_inputs sampled;
  rwf_outputs seen;
  rwf_outputs seen_before;
  rwf_group offer;
  rwf_group offer_sampled;

  // traffic profile
  bit auto_offer;
  bit auto_commit;
  bit auto_release;
  int offer_percent;
  int two_op_percent;
  int dst_percent;
  int src_percent;
  int sr_percent;
  int both_sr_percent;
  int split_percent;
  int raw_percent;
  int waw_percent;
  int branch_percent;
  int hot_percent;
  int wb_min;
  int wb_max;
  int release_min;
  int release_max;
  int mispredict_percent;
  int flush_min;
  int flush_max;
  int full_flush_per_mille;
  int store_after_flush_percent;
  int commit_percent;
  int commit_not_before;
  int store_gap_percent;
  bit reset_junk;
  bit quiet_inputs;

  // requests from the test sequences
  rwf_group directed[$];
  int flush_request;
  bit flush_all_request;
  int flush_all_window;
  bit flush_with_full;
  bit release_request;
  int commit_request;
  bit [1:0] raw_valid[$];
  bit [13:0] raw_tag[$];
  bit [127:0] raw_data[$];
  int rst_low_cycles;
  int rst_rise_edge;
  bit store_phase;
  bit store_fill[$];
  int store_window[$];
  bit [127:0] fill_beats[8];
  bit store_command_sent;
  int fill_beat_delay;
  int error_storm;

  // writeback schedule
  rwf_operation wb_ops[$];
  int wb_due[$];

  function automatic void default_profile();
    auto_offer = 0;
    auto_commit = 1;
    auto_release = 1;
    offer_percent = 100;
    two_op_percent = 100;
    dst_percent = 60;
    src_percent = 70;
    sr_percent = 0;
    both_sr_percent = 0;
    split_percent = 0;
    raw_percent = 20;
    waw_percent = 5;
    branch_percent = 0;
    hot_percent = 40;
    wb_min = 1;
    wb_max = 4;
    release_min = 1;
    release_max = 2;
    mispredict_percent = 0;
    flush_min = 1;
    flush_max = 3;
    full_flush_per_mille = 0;
    store_after_flush_percent = 0;
    commit_percent = 100;
    commit_not_before = 0;
    store_gap_percent = 0;
    reset_junk = 0;
    quiet_inputs = 0;
    flush_request = -1;
    flush_all_request = 0;
    flush_all_window = 0;
    flush_with_full = 0;
    store_command_sent = 0;
    fill_beat_delay = 0;
    store_fill.delete();
    store_window.delete();
    directed.delete();
    raw_valid.delete();
    raw_tag.delete();
    raw_data.delete();
    wb_ops.delete();
    wb_due.delete();
    for (int k = 0; k < 8; k++) fill_beats[k] = '0;
    offer = null;
    offer_sampled = null;
    edge_at = 0.0;
    apb_transfers = 0;
    apb_done = 0;
    apb_request_write = 0;
    apb_request_address = 0;
    apb_request_data = 0;
    apb_result = 0;
    apb_result_error = 0;
    apb_setup_edge = 0;
    apb_setup_time = 0.0;
    apb_setup_quiet = 0;
    apb_limit_extra = 0;
    pclk_at = 0.0;
    release_request = 0;
    commit_request = 0;
    rst_low_cycles = 0;
    rst_rise_edge = -1;
    store_phase = 0;
    error_storm = 0;
  endfunction

  function automatic int pick_name();
    int hot[10];
    hot = '{0, 1, 2, 8, 9, 16, 17, 24, 25, 31};
    if (random.chance(hot_percent)) return hot[random.below(10)];
    return random.below(32);
  endfunction

  function automatic rwf_group random_group();
    rwf_group group;
    bit two;
    int slot;
    bit first_sr;
    group = new();
    two = random.chance(two_op_percent);
    group.op_valid = two ? 2'b11 : 2'b01;
    for (int l = 0; l < 4; l++) begin
      group.src_valid[l] = random.chance(src_percent);
      group.src_name[l] = group.src_valid[l] ? pick_name() : random.below(32);
    end
    for (int s = 0; s < 2; s++) begin
      group.dst_valid[s] = random.chance(dst_percent);
      group.dst_name[s] = pick_name();
    end
    group.save = 2'b00;
    group.restore = 2'b00;
    if (random.chance(sr_percent)) begin
      slot = two ? random.below(2) : 0;
      if (random.chance(50)) group.save[slot] = 1;
      else group.restore[slot] = 1;
      if (two && random.chance(both_sr_percent)) begin
        if (random.chance(50)) group.save[1 - slot] = 1;
        else group.restore[1 - slot] = 1;
      end
    end
    group.checkpoint = random.chance(branch_percent);
    if (two) begin
      if (random.chance(raw_percent)) begin
        slot = 2 + random.below(2);
        group.dst_valid[0] = 1;
        group.src_valid[slot] = 1;
        group.src_name[slot] = group.dst_name[0];
      end
      if (random.chance(waw_percent)) begin
        group.dst_valid[1] = 1;
        group.dst_name[1] = group.dst_name[0];
      end
      first_sr = group.save[0] || group.restore[0];
      if (first_sr && group.dst_valid[0] && group.dst_name[0] != 0) begin
        if (random.chance(split_percent)) begin
          group.src_valid[2] = 1;
          group.src_name[2] = group.dst_name[0];
        end else begin
          for (int l = 2; l < 4; l++)
            if (group.src_valid[l] && group.src_name[l] == group.dst_name[0]) group.src_name[l] = group.dst_name[0] + 5'd1;
        end
      end
    end else begin
      // Fill the empty slot with noise
      group.save[1] = random.chance(50);
      group.restore[1] = random.chance(50);
      group.src_valid[3:2] = random.below(4);
      group.dst_valid[1] = random.chance(50);
    end
    return group;
  endfunction

  function automatic rwf_outputs sample_outputs();
    rwf_outputs result;
    result.dec_ready = dec_ready;
    result.opd_valid = opd_valid;
    result.opd_dst_valid = opd_dst_valid;
    result.opd_dst_tag = opd_dst_tag;
    result.opd_src_valid = opd_src_valid;
    result.opd_ready = opd_ready;
    result.opd_tag = opd_tag;
    result.opd_data = opd_data;
    result.opd_checkpoint = opd_checkpoint;
    result.opd_checkpoint_id = opd_checkpoint_id;
    result.sf_cmd_ready = sf_cmd_ready;
    result.sf_wdata_valid = sf_wdata_valid;
    result.sf_wdata = sf_wdata;
    result.sf_rdata_ready = sf_rdata_ready;
    result.sf_done = sf_done;
    return result;
  endfunction

  function automatic void apply_drive();
    rst_n = drive.rst_n;
    dec_valid = drive.dec_valid;
    dec_op_valid = drive.dec_op_valid;
    dec_save = drive.dec_save;
    dec_restore = drive.dec_restore;
    dec_checkpoint = drive.dec_checkpoint;
    dec_src_valid = drive.dec_src_valid;
    dec_src_name = drive.dec_src_name;
    dec_dst_valid = drive.dec_dst_valid;
    dec_dst_name = drive.dec_dst_name;
    cmt_valid = drive.cmt_valid;
    cmt_flush = drive.cmt_flush;
    cmt_flush_id = drive.cmt_flush_id;
    cmt_flush_all = drive.cmt_flush_all;
    cmt_window = drive.cmt_window;
    cmt_release = drive.cmt_release;
    wb_valid = drive.wb_valid;
    wb_tag = drive.wb_tag;
    wb_data = drive.wb_data;
    sf_cmd_valid = drive.sf_cmd_valid;
    sf_cmd_fill = drive.sf_cmd_fill;
    sf_cmd_window = drive.sf_cmd_window;
    sf_wdata_ready = drive.sf_wdata_ready;
    sf_rdata_valid = drive.sf_rdata_valid;
    sf_rdata = drive.sf_rdata;
    sf_rdata_poison = drive.sf_rdata_poison;
  endfunction

  function automatic void drive_group(rwf_group group);
    drive.dec_valid = 1;
    drive.dec_op_valid = group.op_valid;
    drive.dec_save = group.save;
    drive.dec_restore = group.restore;
    drive.dec_checkpoint = group.checkpoint;
    drive.dec_src_valid = group.src_valid;
    for (int l = 0; l < 4; l++) drive.dec_src_name[5 * l +: 5] = group.src_name[l];
    drive.dec_dst_valid = group.dst_valid;
    for (int s = 0; s < 2; s++) drive.dec_dst_name[5 * s +: 5] = group.dst_name[s];
  endfunction

  // Drive noise during clk reset
  function automatic void drive_reset_noise();
    drive_group(random_group());
    drive.cmt_valid = random.chance(50) ? 2'b11 : 2'b01;
    drive.cmt_flush = random.chance(50);
    drive.cmt_flush_id = random.below(8);
    drive.cmt_flush_all = random.chance(50);
    drive.cmt_window = 3'd5;
    drive.cmt_release = 1;
    drive.wb_valid = 2'b11;
    drive.wb_tag = {random.word()}[13:0];
    drive.wb_data = {random.word(), random.word()};
    drive.sf_cmd_valid = 1;
    drive.sf_cmd_fill = random.chance(50);
    drive.sf_cmd_window = random.below(8);
    drive.sf_wdata_ready = 1;
    drive.sf_rdata_valid = 1;
    drive.sf_rdata = {random.word(), random.word()};
  endfunction

  function automatic void schedule_writebacks();
    rwf_operation op;
    int latency;
    foreach (model.presented_now[i]) begin
      op = model.presented_now[i];
      if (!op.has_tag || op.wb_latency < 0) continue;
      latency = op.wb_latency > 0 ? op.wb_latency : random.range(wb_min, wb_max);
      wb_ops.push_back(op);
      wb_due.push_back(op.presented_cycle + latency);
    end
  endfunction

  function automatic void plan_checkpoints();
    rwf_checkpoint checkpoint;
    foreach (model.new_checkpoints[i]) begin
      checkpoint = model.new_checkpoints[i];
      if (checkpoint.hold) continue;
      if (random.chance(mispredict_percent)) checkpoint.flush_edge = checkpoint.presented_cycle + random.range(flush_min, flush_max);
      else checkpoint.release_edge = checkpoint.presented_cycle + random.range(release_min, release_max);
    end
  endfunction

  function automatic void drive_flushes(int next_edge, output int flush_id);
    bit full;
    flush_id = -1;
    full = 0;
    if (flush_all_request) begin
      full = 1;
      drive.cmt_window = flush_all_window;
      flush_all_request = 0;
    end else if (!store_phase && full_flush_per_mille > 0 && random.below(1000) < full_flush_per_mille) begin
      full = 1;
      drive.cmt_window = random.below(8);
      if (random.chance(store_after_flush_percent)) begin
        store_phase = 1;
        store_command_sent = 0;
        repeat (random.range(1, 2)) begin
          store_fill.push_back(random.chance(50));
          store_window.push_back(random.below(8));
        end
      end
    end
    if (flush_request >= 0) begin
      flush_id = flush_request;
      flush_request = -1;
    end else begin
      foreach (model.checkpoints[i]) begin
        if (model.checkpoints[i].flush_edge >= 0 && model.checkpoints[i].flush_edge <= next_edge) begin
          flush_id = model.checkpoints[i].id;
          break;
        end
      end
    end
    if (full && (flush_with_full || random.chance(10)) && model.checkpoints.size() > 0) begin
      flush_id = model.checkpoints[random.below(model.checkpoints.size())].id;
      flush_with_full = 0;
    end
    drive.cmt_flush_all = full;
    drive.cmt_flush = flush_id >= 0;
    drive.cmt_flush_id = flush_id >= 0 ? flush_id : random.below(8);
    if (!full) drive.cmt_window = random.below(8);
  endfunction

  function automatic void drive_release(int next_edge, int flush_id);
    rwf_checkpoint oldest;
    if (model.checkpoints.size() == 0) return;
    oldest = model.checkpoints[0];
    if (oldest.id == flush_id) return;
    if (release_request) begin
      drive.cmt_release = 1;
      release_request = 0;
    end else if (auto_release && !oldest.hold && oldest.flush_edge < 0 && oldest.release_edge >= 0 && oldest.release_edge <= next_edge) begin
      drive.cmt_release = 1;
    end
  endfunction

  function automatic void drive_commits(int next_edge);
    int count;
    int limit;
    rwf_operation op;
    count = 0;
    limit = model.checkpoints.size() > 0 ? model.checkpoints[0].kill_order : 32'h7fff_ffff;
    if (commit_request > 0 || (auto_commit && next_edge >= commit_not_before && random.chance(commit_percent))) begin
      for (int i = 0; i < 2 && i < model.live.size(); i++) begin
        op = model.live[i];
        if (!op.written || op.written_edge >= next_edge || op.order >= limit) break;
        if (commit_request > 0 && count >= commit_request) break;
        count++;
      end
      if (commit_request > 0) commit_request -= count;
    end
    drive.cmt_valid = count == 2 ? 2'b11 : (count == 1 ? 2'b01 : 2'b00);
  endfunction

  function automatic void drive_writebacks(int next_edge);
    bit [1:0] used;
    int pipe;
    used = 2'b00;
    if (raw_valid.size() > 0) begin
      used = raw_valid.pop_front();
      drive.wb_valid = used;
      drive.wb_tag = raw_tag.pop_front();
      drive.wb_data = raw_data.pop_front();
    end
    for (int i = 0; i < wb_ops.size() && used != 2'b11; ) begin
      if (wb_ops[i].killed || wb_ops[i].written) begin
        wb_ops.delete(i);
        wb_due.delete(i);
        continue;
      end
      if (wb_due[i] <= next_edge) begin
        pipe = used[0] ? 1 : (used[1] ? 0 : random.below(2));
        used[pipe] = 1;
        drive.wb_valid[pipe] = 1;
        drive.wb_tag[7 * pipe +: 7] = wb_ops[i].tag;
        drive.wb_data[64 * pipe +: 64] = random.word();
        wb_ops.delete(i);
        wb_due.delete(i);
        continue;
      end
      i++;
    end
  endfunction

  // Write back to a free entry
  function automatic void drive_error_storm();
    bit [5:0] entry;
    bit taken;
    if (error_storm <= 0 || drive.wb_valid[0]) return;
    for (int e = 0; e < model.depth; e++) begin
      entry = e;
      taken = 0;
      foreach (model.live[i]) if (model.live[i].tag[5:0] == entry) taken = 1;
      if (!taken) break;
    end
    drive.wb_valid[0] = 1;
    drive.wb_tag[6:0] = {random.chance(50) ? 1'b1 : 1'b0, entry};
    drive.wb_data[63:0] = random.word();
    error_storm--;
  endfunction

  function automatic void drive_store(int next_edge);
    bit start_beats;
    drive.sf_wdata_ready = !random.chance(store_gap_percent);
    drive.sf_rdata_poison = quiet_inputs ? 1'b0 : random.chance(30);
    if (model.sf_busy && model.sf_fill && model.sf_beat < 8) begin
      drive.sf_rdata_valid = !random.chance(store_gap_percent);
      if (next_edge < model.sf_accept_edge + fill_beat_delay) drive.sf_rdata_valid = 0;
      drive.sf_rdata = fill_beats[model.sf_beat];
    end else if (!quiet_inputs) begin
      drive.sf_rdata_valid = random.chance(20);
      drive.sf_rdata = {random.word(), random.word()};
    end
    // Send no command at the edge of the full flush, because commands must follow it.
    if (!store_phase || drive.cmt_flush_all) return;
    if (store_command_sent) begin
      if (!model.sf_busy) store_command_sent = 0;
      else return;
    end
    if (store_fill.size() == 0) begin
      if (!model.sf_busy) store_phase = 0;
      return;
    end
    drive.sf_cmd_valid = 1;
    drive.sf_cmd_fill = store_fill[0];
    drive.sf_cmd_window = store_window[0];
    if (seen.sf_cmd_ready === 1'b1) begin
      void'(store_fill.pop_front());
      void'(store_window.pop_front());
      for (int k = 0; k < 8; k++) fill_beats[k] = {random.word(), random.word()};
      store_command_sent = 1;
    end
  endfunction

  function automatic void core_drive();
    int next_edge;
    int flush_id;
    next_edge = edge_count + 1;
    drive = '{default: '0};

    // put noise on fields that no valid qualifies, except when parked
    if (!quiet_inputs) begin
      drive.dec_src_name = {random.word()}[19:0];
      drive.dec_dst_name = {random.word()}[9:0];
      drive.wb_tag = {random.word()}[13:0];
      drive.wb_data = {random.word(), random.word()};
    end

    // drive the clk reset
    drive.rst_n = 1;
    if (rst_low_cycles > 0) begin
      drive.rst_n = 0;
      rst_low_cycles--;
      if (rst_low_cycles == 0) rst_rise_edge = next_edge + 1;
    end
    if (model.reset_seen && next_edge >= model.reset_fall + 2) begin
      wb_ops.delete();
      wb_due.delete();
      if (reset_junk && next_edge >= model.reset_fall + 3 && (rst_rise_edge < 0 || next_edge <= rst_rise_edge))
        drive_reset_noise();
      if (offer != null) drive_group(offer);
      drive_store(next_edge);
      return;
    end

    // drive commit and writeback
    drive_flushes(next_edge, flush_id);
    drive_release(next_edge, flush_id);
    drive_commits(next_edge);
    drive_writebacks(next_edge);
    drive_error_storm();

    // drive decode
    if (store_phase && model.sf_busy == 0 && store_fill.size() == 0 && !store_command_sent) store_phase = 0;
    if (store_phase || drive.cmt_flush_all) begin
      if (store_phase) offer = null;
    end
    if (no_group(offer) && !store_phase) begin
      if (directed.size() > 0) offer = directed.pop_front();
      else if (auto_offer && random.chance(offer_percent)) offer = random_group();
    end
    if (offer != null) drive_group(offer);

    drive_store(next_edge);
  endfunction

  initial begin
    edge_count = 0;
    wait (clocks_on);
    forever begin
      @(posedge clk);
      edge_count++;
      edge_at = $realtime;
      #(clk_period * 0.25);
      sampled = drive;
      offer_sampled = offer;
      seen_before = seen;
      seen = sample_outputs();
      model.step(edge_count, edge_at, sampled, seen_before, seen, offer_sampled);
      if (model.accepted_now) offer = null;
      schedule_writebacks();
      plan_checkpoints();
      core_drive();
      apply_drive();
      if (model.errors > ERROR_STOP) finish();
      -> stepped;
    end
  end

  // APB master on pclk

  int pclk_count;
  real pclk_at;
  event pstepped;
  bit apb_go;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit apb_done;
  logic [31:0] apb_result;
  logic apb_result_error;
  int apb_phase;
  int apb_setup_edge;
  real apb_setup_time;
  bit apb_setup_quiet;
  int preset_low_cycles;
  int preset_fall;
  int preset_rise;
  bit apb_first_after_preset;
  int apb_limit_extra;
  int apb_transfers;

  // Find a clk reset the pclk side may see
  function automatic bit clk_reset_overlaps(real start, real stop);
    real begin_at;
    real end_at;
    foreach (model.reset_assert_time[i]) begin
      begin_at = model.reset_assert_time[i] - 4.0 * clk_period;
      end_at = i < model.reset_release_time.size() ? model.reset_release_time[i] + 4.0 * PCLK_PERIOD : FOREVER;
      if (start <= end_at && stop >= begin_at) return 1;
    end
    if (model.reset_seen && stop >= model.edge_time - 4.0 * clk_period) return 1;
    return 0;
  endfunction

  // Find a clk reset the pclk side surely sees
  function automatic bit clk_reset_surely(real at, output real since);
    since = 0.0;
    foreach (model.reset_assert_time[i]) begin
      if (i < model.reset_release_time.size()) begin
        if (at >= model.reset_assert_time[i] + 4.0 * PCLK_PERIOD && at <= model.reset_release_time[i]) begin
          since = model.reset_assert_time[i] + 4.0 * PCLK_PERIOD;
          return 1;
        end
      end else if (at >= model.reset_assert_time[i] + 4.0 * PCLK_PERIOD) begin
        since = model.reset_assert_time[i] + 4.0 * PCLK_PERIOD;
        return 1;
      end
    end
    return 0;
  endfunction

  // Find a clk reset a transfer spans
  function automatic bit clk_reset_spans(real start, real stop);
    foreach (model.reset_assert_time[i]) begin
      real release_at;
      release_at = i < model.reset_release_time.size() ? model.reset_release_time[i] : FOREVER;
      if (start <= release_at && stop >= model.reset_assert_time[i] + 4.0 * PCLK_PERIOD) return 1;
    end
    return 0;
  endfunction

  // Find a clk reset that began up to three pclk cycles before the setup and that the transfer outlasts by four.
  // The last pclk cycle before that mark is left out, because the clk side's 14-cycle refusal may end inside it.
  function automatic bit clk_reset_just_begun(real start, real stop);
    foreach (model.reset_assert_time[i]) begin
      if (start > model.reset_assert_time[i] && start <= model.reset_assert_time[i] + 3.0 * PCLK_PERIOD
          && stop > model.reset_assert_time[i] + 4.0 * PCLK_PERIOD) return 1;
    end
    return 0;
  endfunction

  function automatic void apb_check(real end_time, int end_edge);
    int offset;
    bit overlap;
    real since;
    bit surely;
    bit [31:0] expected;
    int margin;

    offset = apb_request_address[11:2];
    overlap = clk_reset_overlaps(apb_setup_time, end_time);
    surely = clk_reset_surely(apb_setup_time, since);
    apb_transfers++;
    if ($isunknown(apb_pslverr) || $isunknown(apb_prdata)) begin
      bench_fail($sformatf("APB %0s 0x%03h: unknown pslverr or prdata", apb_request_write ? "write" : "read", apb_request_address));
      return;
    end
    if (surely && end_edge != apb_setup_edge + 1)
      bench_fail($sformatf("APB 0x%03h set up with the clk domain in reset ended after %0d cycles", apb_request_address, end_edge - apb_setup_edge));
    if (!overlap && end_edge - apb_setup_edge > APB_LIMIT + apb_limit_extra)
      bench_fail($sformatf("APB 0x%03h took %0d pclk cycles", apb_request_address, end_edge - apb_setup_edge));
    if (apb_pslverr === 1'b1) begin
      if (apb_prdata !== 32'd0) bench_fail($sformatf("APB 0x%03h ended with an error and prdata 0x%08h", apb_request_address, apb_prdata));
      if (offset <= 3 && !overlap)
        bench_fail($sformatf("APB %0s 0x%03h ended with pslverr", apb_request_write ? "write" : "read", apb_request_address));
      return;
    end
    if (offset > 3) begin
      bench_fail($sformatf("APB access to unused offset 0x%03h ended without pslverr", apb_request_address));
      return;
    end
    if (surely || clk_reset_spans(apb_setup_time, end_time))
      bench_fail($sformatf("APB 0x%03h pending in a clk reset ended without pslverr", apb_request_address));
    if (clk_reset_just_begun(apb_setup_time, end_time))
      bench_fail($sformatf("APB 0x%03h set up just after a clk reset began and pending four pclk cycles into it ended without pslverr",
                           apb_request_address));
    if (apb_request_write) begin
      if (apb_prdata !== 32'd0) bench_fail($sformatf("APB write 0x%03h returned prdata 0x%08h", apb_request_address, apb_prdata));
      if (offset == 1 && apb_request_data[0]) model.clear_status(apb_setup_time, end_time);
      return;
    end
    model.checks++;
    case (offset)
      0: begin
        if (apb_prdata[31:8] !== 24'h5257_00 || apb_prdata[7:0] < 24 || apb_prdata[7:0] > 40)
          bench_fail($sformatf("ID reads 0x%08h", apb_prdata));
        else if (depth_known && apb_prdata[7:0] != model.depth)
          bench_fail($sformatf("ID reads depth %0d, expected %0d", apb_prdata[7:0], model.depth));
      end
      1: begin
        if (apb_prdata[31:1] !== 31'd0) bench_fail($sformatf("STATUS reads 0x%08h, expected bits 31..1 zero", apb_prdata));
        else if (!model.status.allows(apb_prdata[0], apb_setup_time, end_time))
          bench_fail($sformatf("STATUS reads 0x%08h, expected one of%s", apb_prdata, model.status.describe(apb_setup_time, end_time)));
      end
      2: begin
        if (apb_prdata[31:7] !== 25'd0 || !model.error_tag.allows(apb_prdata[6:0], apb_setup_time, end_time))
          bench_fail($sformatf("ERROR_TAG reads 0x%08h, expected one of%s", apb_prdata, model.error_tag.describe(apb_setup_time, end_time)));
      end
      3: begin
        margin = int'((end_time - apb_setup_time) / clk_period) + 20;
        if (apb_setup_quiet && model.quiet(margin)) begin
          expected = model.state_value();
          if (apb_prdata !== expected && !(model.group_count == model.reset_group_count && apb_prdata === (expected & 32'h0000_ffff)))
            bench_fail($sformatf("STATE reads 0x%08h, expected 0x%08h", apb_prdata, expected));
        end else begin
          model.unchecked_reads++;
        end
      end
    endcase
  endfunction

  function automatic void apb_step();
    int next_edge;
    next_edge = pclk_count + 1;

    // check outputs in pclk reset, also while preset_n is still held low
    if (next_edge >= preset_fall + 3 && (preset_n !== 1'b1 || next_edge <= preset_rise + 2) && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      bench_fail($sformatf("pready %b pslverr %b in pclk reset", apb_pready, apb_pslverr));

    // drive the pclk reset
    if (preset_low_cycles > 0) begin
      if (preset_n === 1'b1) preset_fall = next_edge;
      preset_n = 0;
      preset_low_cycles--;
      if (apb_phase == 1 || apb_phase == 2) begin
        if (apb_request_write && apb_request_address[11:2] == 1 && apb_request_data[0])
          model.status.add(0, pclk_at);
        apb_phase = 0;
        apb_done = 1;
        apb_result_error = 1'bx;
      end
      apb_psel = 0;
      apb_penable = 0;
      return;
    end
    if (preset_n !== 1'b1) begin
      preset_n = 1;
      preset_rise = next_edge;
    end

    // Start a queued transfer right after the access phase, as APB allows.
    if (apb_phase == 3) apb_phase = 0;
    case (apb_phase)
      0: begin
        apb_psel = 0;
        apb_penable = 0;
        if (apb_go) begin
          apb_go = 0;
          apb_psel = 1;
          apb_pwrite = apb_request_write;
          apb_paddr = apb_request_address;
          apb_pwdata = apb_request_data;
          apb_setup_edge = next_edge;
          apb_setup_time = pclk_at + PCLK_PERIOD;
          apb_setup_quiet = model.quiet(20);
          apb_limit_extra = preset_rise + 2 - next_edge > 0 ? preset_rise + 2 - next_edge : 0;
          apb_phase = 1;
        end
      end
      1: begin
        apb_penable = 1;
        apb_phase = 2;
      end
      default: ;
    endcase
    if (apb_phase == 2) begin
      if (apb_pready === 1'b1) begin
        if (next_edge <= preset_rise + 2) bench_fail("pready before the pclk reset ended");
        apb_check(pclk_at + PCLK_PERIOD, next_edge);
        apb_result = apb_prdata;
        apb_result_error = apb_pslverr;
        apb_done = 1;
        apb_phase = 3;
      end else if (apb_pready !== 1'b0) begin
        bench_fail("pready unknown in an access phase");
      end else if (next_edge - apb_setup_edge > 200) begin
        bench_fail($sformatf("APB transfer to 0x%03h never ended", apb_request_address));
        apb_result_error = 1'bx;
        apb_done = 1;
        apb_phase = 3;
      end else begin
        real since;
        if (clk_reset_surely(pclk_at, since) && pclk_at > since + 2.0 * PCLK_PERIOD && apb_setup_time < since) begin
          bench_fail($sformatf("APB 0x%03h pending in clk reset did not end", apb_request_address));
          apb_result_error = 1'bx;
          apb_done = 1;
          apb_phase = 3;
        end
      end
    end
  endfunction

  initial begin
    pclk_count = 0;
    apb_phase = 0;
    apb_go = 0;
    preset_fall = 1;
    preset_rise = -1000;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    wait (clocks_on);
    forever begin
      @(posedge pclk);
      pclk_count++;
      pclk_at = $realtime;
      #(1.0);
      apb_step();
      -> pstepped;
    end
  end

  // Sequence helpers

  task automatic cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic apb_start(bit write, bit [11:0] address, bit [31:0] data);
    while (apb_phase == 1 || apb_phase == 2 || apb_go) @(pstepped);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_done = 0;
    apb_go = 1;
  endtask

  task automatic apb_wait(output logic [31:0] data, output logic error);
    while (!apb_done) @(pstepped);
    data = apb_result;
    error = apb_result_error;
  endtask

  task automatic apb_read(bit [11:0] address, output logic [31:0] data);
    logic error;
    apb_start(0, address, 0);
    apb_wait(data, error);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_start(1, address, data);
    apb_wait(ignored, error);
  endtask

  task automatic wait_idle(int extra = 4);
    int limit;
    limit = 0;
    while (!no_group(offer) || directed.size() > 0 || model.pending.size() > 0 || wb_ops.size() > 0 || raw_valid.size() > 0
           || (auto_commit && model.live.size() > 0) || store_phase || model.sf_busy || flush_all_request || flush_request >= 0) begin
      cycles(1);
      if (++limit > 3000) begin
        bench_fail("the block did not go idle");
        finish();
      end
    end
    cycles(extra);
  endtask

  task automatic wait_presented();
    int limit;
    limit = 0;
    while (!no_group(offer) || directed.size() > 0 || model.pending.size() > 0) begin
      cycles(1);
      if (++limit > 3000) begin
        bench_fail("groups were not presented");
        finish();
      end
    end
  endtask

  task automatic full_flush(int window);
    flush_all_window = window;
    flush_all_request = 1;
    cycles(1);
  endtask

  task automatic store_command(bit fill, int window);
    store_fill.push_back(fill);
    store_window.push_back(window);
    store_command_sent = 0;
    store_phase = 1;
  endtask

  task automatic wait_store();
    int limit;
    limit = 0;
    while (store_phase || model.sf_busy) begin
      cycles(1);
      if (++limit > 3000) begin
        bench_fail("spill/fill commands did not finish");
        finish();
      end
    end
    cycles(2);
  endtask

  task automatic clk_reset(int low_cycles);
    rst_low_cycles = low_cycles;
    rst_rise_edge = -1;
    while (rst_low_cycles > 0 || model.reset_seen || rst_rise_edge < 0) cycles(1);
  endtask

  task automatic read_depth();
    logic [31:0] id;
    apb_read(12'h000, id);
    if (id[7:0] >= 24 && id[7:0] <= 40) model.depth = id[7:0];
    depth_known = 1'b1;
    $display("ID 0x%08h, rename buffer depth %0d", id, model.depth);
  endtask

  function automatic rwf_group empty_group();
    rwf_group group;
    group = new();
    group.op_valid = 2'b00;
    group.src_valid = 4'b0000;
    group.dst_valid = 2'b00;
    for (int l = 0; l < 4; l++) group.src_name[l] = random.below(32);
    for (int s = 0; s < 2; s++) group.dst_name[s] = random.below(32);
    return group;
  endfunction

  // Place an operation in a slot (names, or -1 for none)
  function automatic void set_op(rwf_group group, int slot, int destination, int source_a, int source_b, int latency = 0);
    group.op_valid[slot] = 1;
    group.dst_valid[slot] = destination >= 0;
    if (destination >= 0) group.dst_name[slot] = destination;
    group.src_valid[2 * slot] = source_a >= 0;
    if (source_a >= 0) group.src_name[2 * slot] = source_a;
    group.src_valid[2 * slot + 1] = source_b >= 0;
    if (source_b >= 0) group.src_name[2 * slot + 1] = source_b;
    group.wb_latency[slot] = latency;
  endfunction

  function automatic rwf_group pair(int destination_0, int source_0a, int source_0b, int destination_1, int source_1a, int source_1b);
    rwf_group group;
    group = empty_group();
    set_op(group, 0, destination_0, source_0a, source_0b);
    set_op(group, 1, destination_1, source_1a, source_1b);
    return group;
  endfunction

  // Reset and initialize every register
  task automatic bring_up(bit initialize);
    rwf_group group;
    rst_low_cycles = 8;
    preset_low_cycles = 5;
    cycles(20);
    wait_until_ready();
    read_depth();
    if (!initialize) return;
    $display("PHASE fill all windows");
    full_flush(0);
    for (int w = 0; w < 8; w++) store_command(1, w);
    wait_store();
    $display("PHASE write globals");
    for (int g = 1; g < 8; g += 2) begin
      group = pair(g, -1, -1, g + 1 < 8 ? g + 1 : -1, -1, -1);
      directed.push_back(group);
    end
    wait_idle();
  endtask

  task automatic wait_until_ready();
    int limit;
    limit = 0;
    while (seen.dec_ready !== 1'b1) begin
      cycles(1);
      if (++limit > 200) begin
        bench_fail("dec_ready never rose");
        finish();
      end
    end
  endtask

  function automatic void finish();
    int total;
    total = model.errors + bench_errors;
    model.report();
    $display("checks %0d, %0d APB transfers, %0d STATE reads left unchecked", model.checks, apb_transfers, model.unchecked_reads);
    if (total == 0 && model.checks > 0) $display("BENCH PASS");
    else begin
      if (model.checks == 0) $display("BENCH ERROR: no check ran");
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Runs

  function automatic rwf_operation find_live(int label, int slot);
    foreach (model.live[i]) if (model.live[i].label == label && model.live[i].slot == slot) return model.live[i];
    return null;
  endfunction

  function automatic rwf_checkpoint find_checkpoint_label(int label);
    foreach (model.checkpoints[i]) if (model.checkpoints[i].label == label) return model.checkpoints[i];
    return null;
  endfunction

  // Find an entry no live operation holds
  function automatic bit [5:0] free_entry();
    bit taken;
    for (int e = model.depth - 1; e >= 0; e--) begin
      taken = 0;
      foreach (model.live[i]) if (model.live[i].tag[5:0] == e) taken = 1;
      if (!taken) return e;
    end
    return 0;
  endfunction

  function automatic void random_profile();
    two_op_percent = 75;
    dst_percent = 60;
    src_percent = 70;
    sr_percent = 25;
    both_sr_percent = 15;
    split_percent = 15;
    raw_percent = 25;
    waw_percent = 10;
    branch_percent = 15;
    hot_percent = 50;
    wb_min = 1;
    wb_max = 6;
    release_min = 1;
    release_max = 4;
    mispredict_percent = 15;
    flush_min = 1;
    flush_max = 5;
    commit_percent = 80;
    offer_percent = 85;
    full_flush_per_mille = 0;
    store_after_flush_percent = 0;
  endfunction

  task automatic expect_status(bit [31:0] expected);
    logic [31:0] data;
    apb_read(12'h004, data);
    if (data !== expected) bench_fail($sformatf("STATUS reads 0x%08h, expected 0x%08h", data, expected));
  endtask

  task automatic expect_error_tag(bit [6:0] expected);
    logic [31:0] data;
    apb_read(12'h008, data);
    if (data !== {25'd0, expected}) bench_fail($sformatf("ERROR_TAG reads 0x%08h, expected 0x%02h", data, expected));
  endtask

  task automatic expect_state(int unsigned expected);
    logic [31:0] data;
    apb_read(12'h00c, data);
    if (data !== expected) bench_fail($sformatf("STATE reads 0x%08h, expected 0x%08h", data, expected));
  endtask

  task automatic clear_error();
    apb_write(12'h004, 32'h0000_0003);
    cycles(4);
    expect_status(0);
  endtask

  task automatic test_workload();
    int measure;
    int offered;
    int accepted;
    int stalls;
    int tight;
    int latency;
    int checkpoint_stalls;
    real ratio;

    $display("PHASE bring-up");
    bring_up(1);

    // Give half of the operations no destination and commit at once. Fewer than about 16 entries are then live, well below 24, so the rename buffer never runs out.
    two_op_percent = 100;
    dst_percent = 50;
    src_percent = 80;
    sr_percent = 30;
    both_sr_percent = 0;
    split_percent = 0;
    raw_percent = 25;
    waw_percent = 5;
    branch_percent = 15;
    hot_percent = 40;
    wb_min = 1;
    wb_max = 4;
    release_min = 2;
    release_max = 2;
    mispredict_percent = 8;
    flush_min = 1;
    flush_max = 2;
    commit_percent = 100;
    offer_percent = 100;
    model.clear_statistics();
    auto_offer = 1;
    measure = 0;
    for (int segment = 0; segment < 6; segment++) begin
      if (segment % 2 == 1) begin
        $display("PHASE back-to-back SAVE/RESTORE groups, segment %0d", segment);
        sr_percent = 100;
        mispredict_percent = 0;
        cycles(150);
        measure += 150;
      end else begin
        $display("PHASE mixed groups with branches and checkpoint flushes, segment %0d", segment);
        sr_percent = 30;
        mispredict_percent = 8;
        cycles(300);
        measure += 300;
      end
    end
    auto_offer = 0;
    offered = model.offered_cycles;
    accepted = model.accepted_operations;
    stalls = model.stalled_cycles;
    tight = model.offered_tight_cycles;
    latency = model.latency_max;
    checkpoint_stalls = model.checkpoint_stalls;
    wait_idle(30);
    $display("PHASE final register reads");
    expect_status(0);
    expect_state(model.state_value());

    ratio = offered - tight > 0 ? real'(accepted) / real'(offered - tight) : 0.0;
    $display("workload: %0d cycles, %0d operations accepted, %0d cycles offered, %0d of them with the rename buffer short",
             measure, accepted, offered, tight);
    $display("workload: %0d cycles with dec_valid high and dec_ready low, %0d cycles of checkpoint stall, latency %0d to %0d",
             stalls, checkpoint_stalls, model.latency_min, latency);
    $display("FIGURE ops_per_cycle %0.3f", ratio);
    $display("FIGURE operand_latency_max %0d", latency);
    $display("FIGURE decode_stall_cycles %0d", stalls);
    $display("FIGURE checkpoint_stall_cycles %0d", checkpoint_stalls);
  endtask

  task automatic test_parked();
    logic [31:0] data;
    $display("PHASE reset");
    quiet_inputs = 1;
    bring_up(0);
    $display("PHASE parked for 2000 cycles");
    for (int i = 0; i < 4; i++) begin
      cycles(500);
      $display("parked %0d cycles", 500 * (i + 1));
    end
    $display("PHASE final register reads");
    expect_state(model.state_value());
    expect_status(0);
  endtask

  task automatic test_random();
    $display("PHASE bring-up");
    bring_up(1);
    random_profile();
    auto_offer = 1;

    $display("PHASE mixed traffic");
    cycles(500);

    $display("PHASE rename-buffer exhaustion");
    dst_percent = 100;
    mispredict_percent = 0;
    commit_not_before = edge_count + 120;
    cycles(200);
    random_profile();

    $display("PHASE flushes, full flushes, spills and fills");
    mispredict_percent = 40;
    full_flush_per_mille = 10;
    store_after_flush_percent = 60;
    store_gap_percent = 30;
    cycles(600);
    random_profile();
    store_gap_percent = 0;

    $display("PHASE SAVE/RESTORE bursts with split groups");
    sr_percent = 100;
    both_sr_percent = 40;
    split_percent = 40;
    cycles(300);
    random_profile();

    $display("PHASE drain and final reads");
    auto_offer = 0;
    wait_idle(30);
    expect_status(0);
    expect_state(model.state_value());
  endtask

  // Offer wrong-path groups until an entry returns
  task automatic reuse_entry(bit [6:0] tag, int name, output bit [6:0] reused);
    rwf_group group;
    bit found;
    int offered;
    int waited;
    found = 0;
    offered = 0;
    waited = 0;
    reused = 0;

    // Give a group a second destination while an even number of entries is left, so the last two
    // are taken together. dec_ready needs two free entries, so a single last entry is never taken.
    while (!found && offered < 3 * model.depth && waited < 20 * model.depth) begin
      if (no_group(offer) && directed.size() == 0) begin
        group = pair(name, name, -1, -1, name, random.below(32));
        if (model.sure_spare_entries() % 2 == 0) set_op(group, 1, 15, name, random.below(32));
        group.label = 200;
        directed.push_back(group);
        offered++;
      end
      cycles(1);
      waited++;
      foreach (model.presented_now[i]) begin
        if (model.presented_now[i].has_tag && model.presented_now[i].tag[5:0] == tag[5:0]) begin
          found = 1;
          reused = model.presented_now[i].tag;
        end
      end
    end
    if (!found) bench_fail($sformatf("entry of tag 0x%02h was not allocated again", tag));
    else $display("entry %0d reused as tag 0x%02h (first tag 0x%02h)", tag[5:0], reused, tag);

    // Flush soon, because wrong-path groups behind a full rename buffer never rename.
    cycles(3);
  endtask

  function automatic bit live_written();
    foreach (model.live[i]) if (!model.live[i].written) return 0;
    return 1;
  endfunction

  // Restore a checkpoint whose producer still waits behind a drain backlog of its own target
  task automatic restore_behind_backlog(int target, int gap);
    rwf_group group;
    rwf_operation producer;
    rwf_checkpoint checkpoint;
    int backlog[8];
    int count;
    int producer_name;
    int entries;
    int commits;
    int commit_edge;
    int flush_edge;

    case (target)
      0: begin backlog = '{8, 10, 12, 14, 16, 18, 20, 22}; count = 8; producer_name = 30; end
      1: begin backlog = '{9, 11, 13, 15, 17, 19, 21, 23}; count = 8; producer_name = 31; end
      default: begin backlog = '{1, 2, 3, 4, 5, 6, 1, 2}; count = 6; producer_name = 7; end
    endcase

    // Hold back commits until the backlog and the producer are written. Leave three entries free,
    // because the checkpoint group behind the producer is accepted only with two free.
    auto_commit = 0;
    entries = (model.depth - 4) & ~1;
    for (int k = 0; k < entries; k += 2)
      directed.push_back(pair(backlog[k % count], -1, -1, backlog[(k + 1) % count], -1, -1));
    group = empty_group();
    set_op(group, 0, producer_name, -1, -1);
    group.label = 800;
    directed.push_back(group);
    group = empty_group();
    set_op(group, 0, -1, producer_name, -1);
    group.checkpoint = 1;
    group.hold_checkpoint = 1;
    group.label = 801;
    directed.push_back(group);
    wait_presented();
    producer = find_live(800, 0);
    checkpoint = find_checkpoint_label(801);
    if (no_operation(producer) || no_checkpoint(checkpoint)) begin
      bench_fail("restore set-up groups not found");
      auto_commit = 1;
      return;
    end
    while (!live_written() || wb_ops.size() > 0) cycles(1);

    // Commit two a cycle from the next edge but one, so the producer's commit edge is known
    commits = model.live.size();
    commit_edge = edge_count + 1 + (commits + 1) / 2;
    flush_edge = commit_edge + gap;
    commit_request = commits;
    checkpoint.flush_edge = flush_edge;

    // Offer readers of the producer's register from the first edge after the flush
    while (edge_count < flush_edge - 1) cycles(1);
    for (int k = 0; k < 6; k++)
      directed.push_back(pair(-1, producer_name, backlog[k % count], -1, producer_name, producer_name));
    cycles(1);
    if (model.entry_commit_edge[producer.tag[5:0]] != commit_edge)
      bench_fail($sformatf("restore case: producer committed at edge %0d, planned %0d",
                           model.entry_commit_edge[producer.tag[5:0]], commit_edge));
    if (!no_checkpoint(find_checkpoint_label(801)))
      bench_fail("restore case: the checkpoint was not flushed");
    wait_presented();
    auto_commit = 1;
    wait_idle(10);
  endtask

  // Map 22 registers of the window, restore them from the next checkpoint and read all 32 names
  task automatic restore_every_entry(int pass);
    rwf_group group;
    rwf_checkpoint checkpoint;
    int names[22];
    int count;

    count = 0;
    for (int n = 8; n < 24; n++) names[count++] = n;
    for (int g = 0; g < 6; g++) names[count++] = 1 + (g + pass) % 7;
    for (int k = 0; k < 22; k += 2) begin
      group = pair(names[(k + pass) % 22], -1, -1, names[(k + 1 + pass) % 22], -1, -1);
      group.wb_latency[0] = -1;
      group.wb_latency[1] = -1;
      directed.push_back(group);
    end
    group = empty_group();
    set_op(group, 0, -1, -1, -1);
    group.checkpoint = 1;
    group.hold_checkpoint = 1;
    group.label = 820;
    directed.push_back(group);
    wait_presented();
    checkpoint = find_checkpoint_label(820);
    if (no_checkpoint(checkpoint)) begin
      bench_fail("map restore: checkpoint not live");
      return;
    end
    flush_request = checkpoint.id;
    cycles(1);
    for (int n = 0; n < 32; n += 4) directed.push_back(pair(-1, n, n + 1, -1, n + 2, n + 3));
    wait_presented();

    // Write back and commit the producers
    foreach (model.live[i]) begin
      if (!model.live[i].written) begin
        wb_ops.push_back(model.live[i]);
        wb_due.push_back(edge_count + 1 + random.below(4));
      end
    end

    // Take and release one checkpoint, so the next pass restores the next number
    group = empty_group();
    set_op(group, 0, -1, -1, -1);
    group.checkpoint = 1;
    directed.push_back(group);
    wait_idle(4);
  endtask

  task automatic restore_sweep();
    for (int window = 0; window < 8; window++) begin
      full_flush(window);
      wait_until_ready();
      for (int number = 0; number < 8; number++) restore_every_entry(8 * window + number);
    end
  endtask

  // Allocate and commit a number of entries
  task automatic advance_tail(int entries);
    while (entries > 0) begin
      directed.push_back(entries > 1 ? pair(9, -1, -1, 10, -1, -1) : pair(9, -1, -1, -1, -1, -1));
      entries -= 2;
      if (directed.size() >= 8) wait_idle(2);
    end
    wait_idle(4);
  endtask

  // Flush to the checkpoint of a split group some edges after its first part is presented
  task automatic flush_split_group(int offset, bit both_sr);
    rwf_group group;
    rwf_operation first;
    rwf_checkpoint checkpoint;
    int window_before;
    int taken_id;
    int limit;

    $display("PHASE flush to the checkpoint of a split group %0s, %0d edges after its first part",
             both_sr ? "with a SAVE or RESTORE in each part" : "whose slot 1 reads the SAVE's destination", offset);
    wait_idle(4);
    window_before = model.rename_window;
    taken_id = model.next_checkpoint;

    // Plan the flush when the checkpoint appears, because an offset of 0 must meet the second part
    mispredict_percent = 100;
    flush_min = offset;
    flush_max = offset;
    group = empty_group();
    set_op(group, 0, 20, 16, 9);
    set_op(group, 1, both_sr ? 21 : 15, both_sr ? 17 : 20, 24);
    group.save[0] = offset % 2 == 0;
    group.restore[0] = offset % 2 == 1;
    if (both_sr) begin
      group.save[1] = offset % 2 == 1;
      group.restore[1] = offset % 2 == 0;
    end
    group.label = 880 + offset;
    directed.push_back(group);
    group = pair(22, 20, 21, 8, 15, 25);
    group.label = 890 + offset;
    directed.push_back(group);

    limit = 0;
    while (no_checkpoint(find_checkpoint_label(880 + offset)) && limit < 40) begin
      cycles(1);
      limit++;
    end
    checkpoint = find_checkpoint_label(880 + offset);
    if (no_checkpoint(checkpoint)) begin
      bench_fail("split group took no checkpoint");
      mispredict_percent = 0;
      return;
    end
    if (checkpoint.id != taken_id) bench_fail($sformatf("split group took checkpoint %0d, expected %0d", checkpoint.id, taken_id));
    first = find_live(880 + offset, 0);
    mispredict_percent = 0;
    limit = 0;
    while (!no_checkpoint(find_checkpoint_label(880 + offset)) && limit < 20) begin
      cycles(1);
      limit++;
    end

    // Check that both parts and the younger group died and the pointer went back
    if (!no_checkpoint(find_checkpoint_label(880 + offset))) bench_fail("split group's checkpoint was not flushed");
    if (!no_operation(find_live(880 + offset, 0)) || !no_operation(find_live(880 + offset, 1)) || !no_operation(find_live(890 + offset, 0)))
      bench_fail("an operation of the flushed split group or its successor is still live");
    if (!no_operation(first) && !first.killed) bench_fail("first part of the split group survived the flush");
    if (model.rename_window != window_before)
      bench_fail($sformatf("window pointer %0d after the flush, expected %0d", model.rename_window, window_before));
    if (model.next_checkpoint != taken_id)
      bench_fail($sformatf("next checkpoint %0d after the flush, expected %0d", model.next_checkpoint, taken_id));

    // Read the names the group wrote and take the same checkpoint number again
    group = pair(-1, 20, 21, -1, 15, 22);
    group.checkpoint = 1;
    directed.push_back(group);
    directed.push_back(pair(-1, 16, 17, -1, 8, 9));
    wait_idle(4);
  endtask

  task automatic test_checkpoints();
    rwf_group group;
    rwf_operation producer;
    rwf_checkpoint outer;
    rwf_checkpoint inner;
    bit [6:0] first_tag;
    bit [6:0] reused;
    int stalls;
    int name;

    $display("PHASE bring-up");
    bring_up(1);

    for (int round = 0; round < 2; round++) begin
      name = round == 0 ? 16 : 25;
      $display("PHASE DR-01 round %0d: producer drains after a checkpoint, entry reused, checkpoint restored", round);
      group = pair(name, 17, -1, -1, name, -1);
      group.wb_latency[0] = 3;
      group.label = 100;
      directed.push_back(group);
      group = pair(-1, name, -1, 9, name, -1);
      group.checkpoint = 1;
      group.hold_checkpoint = 1;
      group.label = 101;
      directed.push_back(group);
      wait_presented();
      producer = find_live(100, 0);
      outer = find_checkpoint_label(101);
      if (no_operation(producer) || no_checkpoint(outer)) begin
        bench_fail("DR-01 set-up groups not found");
        return;
      end
      first_tag = producer.tag;
      while (!producer.committed) cycles(1);
      cycles(20);

      // reuse once under a nested checkpoint
      group = pair(-1, name, -1, -1, -1, -1);
      group.checkpoint = 1;
      group.hold_checkpoint = 1;
      group.label = 102;
      directed.push_back(group);
      wait_presented();
      inner = find_checkpoint_label(102);
      reuse_entry(first_tag, name, reused);
      $display("flush to inner checkpoint %0d", inner.id);
      flush_request = inner.id;
      cycles(3);

      // reuse again, then restore
      reuse_entry(first_tag, name, reused);
      $display("flush to outer checkpoint %0d", outer.id);
      flush_request = outer.id;
      cycles(1);
      for (int i = 0; i < 6; i++) begin
        group = pair(-1, name, name, 8, name, 9);
        directed.push_back(group);
      end
      wait_presented();
      wait_idle(10);
    end

    for (int target = 0; target < 3; target++) begin
      for (int gap = 0; gap <= 4; gap++) begin
        $display("PHASE DR-01 restore behind a drain backlog of %0s, flush %0d cycles after the producer's commit",
                 target == 2 ? "the globals" : (target == 0 ? "bank 0" : "bank 1"), gap);
        restore_behind_backlog(target, gap);
      end
    end

    // Shift the second sweep by one lap, so every copied tag is seen with both generations
    $display("PHASE DR-01 restore of 22 map entries per window from each checkpoint, first lap");
    restore_sweep();
    advance_tail((model.depth - (64 * 22) % (2 * model.depth) + 2 * model.depth) % (2 * model.depth));
    $display("PHASE DR-01 restore of 22 map entries per window from each checkpoint, second lap");
    restore_sweep();

    $display("PHASE DR-02: twelve consecutive flushes and full flushes");
    for (int i = 0; i < 12; i++) begin
      group = random_group();
      group.op_valid = 2'b11;
      group.save = 2'b00;
      group.restore = 2'b00;
      if (i % 2 == 0) group.checkpoint = 1;
      else group.save[0] = 1;
      group.src_valid[3:2] = 2'b00;
      group.hold_checkpoint = 1;
      group.label = 300 + i;
      directed.push_back(group);
      wait_presented();
      cycles(1);
      if (i % 3 == 2) begin
        full_flush(random.below(8));
      end else begin
        outer = find_checkpoint_label(300 + i);
        if (outer == null) begin
          bench_fail($sformatf("checkpoint of flush round %0d not live", i));
          return;
        end
        flush_request = outer.id;
        cycles(1);
      end
      cycles(2);
      wait_until_ready();
    end
    expect_state(model.state_value());

    for (int offset = 0; offset < 4; offset++) begin
      flush_split_group(offset, 1);
      flush_split_group(offset, 0);
    end
    flush_min = 1;
    flush_max = 3;
    expect_state(model.state_value());

    $display("PHASE DR-02: back-to-back SAVE/RESTORE groups");
    two_op_percent = 100;
    sr_percent = 100;
    both_sr_percent = 0;
    split_percent = 0;
    mispredict_percent = 0;

    release_min = 2;
    release_max = 2;
    stalls = model.stalled_cycles - model.offered_tight_cycles;
    for (int i = 0; i < 48; i++) directed.push_back(random_group());
    wait_presented();
    if (model.stalled_cycles - model.offered_tight_cycles != stalls)
      bench_fail($sformatf("%0d decode stall cycles with the rename buffer not short in back-to-back SAVE/RESTORE groups",
                           model.stalled_cycles - model.offered_tight_cycles - stalls));
    wait_idle(20);
    expect_status(0);
    expect_state(model.state_value());
    release_max = 2;

    for (int variant = 0; variant < 4; variant++) full_flush_window(variant);
    expect_status(0);

    for (int gap = 2; gap <= 3; gap++) begin
      flush_before_presentation(gap, 0);
      flush_before_presentation(gap, 1);
    end
    expect_status(0);
  endtask

  // Flush to the first checkpoint after a reset or a full flush before its group is presented.
  // Group A takes no checkpoint and group B, accepted at the next edge, takes checkpoint 0. The
  // flush names it `gap` edges after B's acceptance, while A is still in the operand pipeline:
  // B dies and A, the older group, is presented all the same (interface, Flush).
  task automatic flush_before_presentation(int gap, bit reset_first);
    rwf_group group;
    rwf_operation first;
    rwf_operation second;
    int label;
    int accept_first;
    int accept_second;
    int flushes;
    int limit;

    $display("PHASE DR-02 flush to checkpoint 0, taken by the second group after a %0s, %0d edges after its acceptance and before the first group is presented",
             reset_first ? "reset" : "full flush", gap);
    label = 970 + 2 * gap + 4 * reset_first;
    wait_idle(4);
    if (reset_first) begin
      bring_up(0);
    end else begin
      full_flush(random.below(8));
      wait_until_ready();
    end
    wait_idle(2);
    if (model.next_checkpoint != 0 || model.checkpoints.size() != 0) begin
      bench_fail($sformatf("flush before presentation: next checkpoint %0d with %0d live, expected 0 and none",
                           model.next_checkpoint, model.checkpoints.size()));
      return;
    end
    flushes = model.seen_flushes_before_present;

    group = pair(20, -1, -1, 21, -1, -1);
    group.label = label;
    directed.push_back(group);
    group = pair(22, 20, -1, 23, 21, -1);
    group.checkpoint = 1;
    group.hold_checkpoint = 1;
    group.label = label + 1;
    directed.push_back(group);

    // Find both groups among the accepted ones
    first = null;
    second = null;
    limit = 0;
    while (no_operation(second) && limit < 40) begin
      cycles(1);
      limit++;
      foreach (model.pending[i]) begin
        if (model.pending[i].label == label) begin
          first = model.pending[i].ops[0];
          accept_first = model.pending[i].accept_edge;
        end
        if (model.pending[i].label == label + 1) begin
          second = model.pending[i].ops[0];
          accept_second = model.pending[i].accept_edge;
        end
      end
    end
    if (no_operation(first) || no_operation(second)) begin
      bench_fail("flush before presentation: the groups were not accepted");
      return;
    end
    if (accept_second + gap > accept_first + 4 || edge_count > accept_second + gap - 2) begin
      bench_fail($sformatf("flush before presentation: groups accepted at edges %0d and %0d, seen at edge %0d, too late for a flush %0d edges after the second",
                           accept_first, accept_second, edge_count, gap));
      return;
    end

    // A flush request set after edge e is sampled at edge e + 2
    while (edge_count < accept_second + gap - 2) cycles(1);
    if (first.presented) bench_fail("flush before presentation: the first group was presented before the flush");
    flush_request = 0;
    cycles(4);
    if (model.seen_flushes_before_present != flushes + 1)
      bench_fail("flush before presentation: the model did not apply the flush to a pending checkpoint");
    if (!first.presented || first.killed)
      bench_fail($sformatf("flush before presentation: the group before checkpoint 0 was %0s", first.killed ? "killed" : "not presented"));
    if (!second.killed || second.presented)
      bench_fail("flush before presentation: the group that took checkpoint 0 survived the flush");

    // Read both names that A wrote, with the map that checkpoint 0 restored
    group = pair(-1, 20, 21, -1, 20, 21);
    directed.push_back(group);
    wait_idle(10);
    expect_state(model.state_value());
  endtask

  // Trap after a SAVE in window 3 and check that the next groups translate in cmt_window again.
  // Variant 0: the load in slot 0 traps after the SAVE's checkpoint was released.
  // Variant 1: the load commits after that release, and the SAVE in slot 1 traps.
  // Variant 2: the load commits in a group of its own, and the SAVE traps with its checkpoint live.
  // Variant 3: a split group of two SAVEs, the first commits after the release and the second traps
  // in window 2.
  task automatic full_flush_window(int variant);
    rwf_group group;
    rwf_operation load;
    rwf_checkpoint checkpoint;
    int differing;
    int limit;

    $display("PHASE full flush to window %0d after a SAVE, variant %0d", variant == 3 ? 2 : 3, variant);

    // step the pointer to 3 with RESTORE groups
    while (model.rename_window != 3) begin
      group = empty_group();
      set_op(group, 0, -1, 16, -1);
      group.restore[0] = 1;
      directed.push_back(group);
      wait_presented();
    end
    wait_idle(4);
    limit = 0;
    while (model.checkpoints.size() > 0 && limit < 50) begin
      cycles(1);
      limit++;
    end

    // check that window 2 differs from its neighbours
    differing = 0;
    for (int name = 8; name < 32; name++) begin
      int in_two;
      int in_three;
      in_two = register_of(name, 2);
      in_three = register_of(name, variant == 3 ? 1 : 3);
      if (!model.known[in_two] || !model.known[in_three]) bench_fail($sformatf("name %0d not initialized in window 2 or its neighbour", name));
      else if (model.value[in_two] != model.value[in_three]) differing++;
    end
    if (differing < 24) bench_fail($sformatf("only %0d of 24 names differ between window 2 and its neighbour", differing));

    // rename the load and the SAVE
    group = empty_group();
    set_op(group, 0, 17, 8, -1, variant == 0 ? -1 : 0);
    group.label = 850 + variant;
    if (variant < 2) begin
      set_op(group, 1, 14, 14, -1, -1);
      group.save[1] = 1;
      group.hold_checkpoint = 1;
    end
    if (variant == 3) begin
      group.save[0] = 1;
      set_op(group, 1, 14, 17, -1, -1);
      group.save[1] = 1;
      group.hold_checkpoint = 1;
    end
    directed.push_back(group);
    if (variant == 2) begin
      group = empty_group();
      set_op(group, 0, 14, 14, -1, -1);
      group.save[0] = 1;
      group.hold_checkpoint = 1;
      group.label = 860;
      directed.push_back(group);
    end
    wait_presented();
    load = find_live(850 + variant, 0);
    checkpoint = find_checkpoint_label(variant == 2 ? 860 : 850 + variant);
    if (no_operation(load) || no_checkpoint(checkpoint)) begin
      bench_fail("full-flush set-up groups not found");
      return;
    end
    if (model.rename_window != (variant == 3 ? 1 : 2))
      bench_fail($sformatf("window pointer %0d after the SAVE, expected %0d", model.rename_window, variant == 3 ? 1 : 2));

    // release the SAVE's checkpoint or let the load commit under it
    if (variant != 2) begin
      cycles(2);
      release_request = 1;
      cycles(2);
    end
    limit = 0;
    while (variant > 0 && !load.committed && limit < 50) begin
      cycles(1);
      limit++;
    end
    if (variant > 0 && !load.committed) bench_fail("the load did not commit");
    cycles(1);

    // trap and read every windowed name
    full_flush(variant == 3 ? 2 : 3);
    wait_until_ready();
    for (int name = 8; name < 32; name += 4) directed.push_back(pair(-1, name, name + 1, -1, name + 2, name + 3));
    wait_idle(4);
    expect_state(model.state_value());
  endtask

  task automatic test_bypass();
    rwf_group group;
    int names[12];
    int name;
    int count;
    names = '{16, 8, 25, 3, 20, 13, 30, 6, 18, 11, 27, 1};
    $display("PHASE bring-up");
    bring_up(1);
    count = 0;
    for (int latency = 1; latency <= 4; latency++) begin
      $display("PHASE DR-03 writeback latency %0d, consumer 0 to 8 groups behind", latency);
      for (int distance = 0; distance <= 8; distance++) begin
        for (int producer_slot = 0; producer_slot < 2; producer_slot++) begin
          name = names[count % 12];
          count++;
          if (distance == 0 && producer_slot == 1) continue;
          group = empty_group();
          if (distance == 0) begin
            set_op(group, 0, name, 2, -1, latency);
            set_op(group, 1, 10, name, name);
          end else begin
            set_op(group, producer_slot, name, 2, -1, latency);
            set_op(group, 1 - producer_slot, 10, 4, -1);
          end
          directed.push_back(group);
          for (int k = 1; k < distance; k++) begin
            group = pair(12, 4, 5, 21, 5, -1);
            directed.push_back(group);
          end
          if (distance > 0) begin
            group = pair(-1, name, 4, 22, 5, name);
            directed.push_back(group);
          end
          group = pair(-1, name, name, -1, name, name);
          directed.push_back(group);
          wait_presented();
        end
      end
    end
    wait_idle(10);
    expect_status(0);
  endtask

  task automatic test_drain();
    rwf_group group;
    rwf_operation producer;
    int name;
    int stalls;
    int even_names[12];
    $display("PHASE bring-up");
    bring_up(1);

    for (int offset = 0; offset < 12; offset++) begin
      $display("PHASE DR-05 commit %0d cycles into a stream of readers", offset);
      name = 8 + (offset * 5) % 24;
      auto_commit = 0;
      group = pair(name, 4, -1, -1, name, -1);
      group.wb_latency[0] = 1;
      group.label = 400 + offset;
      directed.push_back(group);
      for (int k = 0; k < 20; k++) begin
        group = pair(-1, name, name, -1, name, name);
        directed.push_back(group);
      end
      while (model.pending.size() > 0 && no_operation(find_live(400 + offset, 0))) cycles(1);
      producer = find_live(400 + offset, 0);
      while (!no_operation(producer) && !producer.written) cycles(1);
      cycles(offset);
      commit_request = 1;
      wait_presented();
      auto_commit = 1;
      wait_idle(4);
    end

    $display("PHASE DR-05 commit burst to one bank");
    even_names = '{8, 10, 12, 14, 16, 18, 20, 22, 24, 26, 28, 30};
    auto_commit = 0;
    for (int k = 0; k < 6; k++) begin
      group = pair(even_names[2 * k], -1, -1, even_names[2 * k + 1], -1, -1);
      group.wb_latency[0] = 1;
      group.wb_latency[1] = 1;
      directed.push_back(group);
    end
    wait_presented();
    cycles(6);
    auto_commit = 1;
    for (int k = 0; k < 24; k++) begin
      group = pair(-1, even_names[k % 12], even_names[(k + 5) % 12], -1, even_names[(k + 7) % 12], even_names[(k + 11) % 12]);
      directed.push_back(group);
    end
    wait_idle(4);

    $display("PHASE DR-05 commit burst to the globals");
    auto_commit = 0;
    for (int k = 0; k < 4; k++) begin
      group = pair(1 + (2 * k) % 7, -1, -1, 1 + (2 * k + 1) % 7, -1, -1);
      group.wb_latency[0] = 1;
      group.wb_latency[1] = 1;
      directed.push_back(group);
    end
    wait_presented();
    cycles(6);
    auto_commit = 1;
    for (int k = 0; k < 16; k++) begin
      group = pair(-1, 1 + k % 7, 1 + (k + 3) % 7, -1, 1 + (k + 5) % 7, 1 + (k + 6) % 7);
      directed.push_back(group);
    end
    wait_idle(4);

    $display("PHASE DR-05 commit stream with destinations in runs of four per bank");
    stalls = model.stalled_cycles;
    for (int k = 0; k < 96; k++) begin
      int base;
      base = (k / 2) % 2 == 0 ? 8 : 9;
      group = pair(base + 2 * (k % 4), 16, -1, base + 2 * ((k + 1) % 4) + 8, 17, -1);
      group.wb_latency[0] = 1;
      group.wb_latency[1] = 1;
      directed.push_back(group);
    end
    wait_presented();
    $display("commit stream: %0d decode stall cycles", model.stalled_cycles - stalls);
    wait_idle(4);

    $display("PHASE DR-05 full flush right after a commit burst to one bank");
    auto_commit = 0;
    for (int k = 0; k < 6; k++) begin
      group = pair(even_names[2 * k], -1, -1, even_names[2 * k + 1], -1, -1);
      group.wb_latency[0] = 1;
      group.wb_latency[1] = 1;
      directed.push_back(group);
    end
    wait_presented();
    cycles(6);
    commit_request = 12;
    while (commit_request > 0) cycles(1);
    full_flush(model.rename_window);
    auto_commit = 1;
    for (int k = 0; k < 4; k++) directed.push_back(pair(-1, even_names[k], even_names[k + 4], -1, even_names[k + 8], 9));
    wait_idle(4);

    $display("PHASE DR-05 spill right after a commit burst");
    auto_commit = 0;
    for (int k = 0; k < 6; k++) begin
      group = pair(even_names[2 * k], -1, -1, even_names[2 * k + 1], -1, -1);
      group.wb_latency[0] = 1;
      group.wb_latency[1] = 1;
      directed.push_back(group);
    end
    wait_presented();
    cycles(6);
    auto_commit = 1;
    while (model.live.size() > 0) cycles(1);
    full_flush(model.rename_window);
    store_command(0, model.rename_window);
    store_command(0, (model.rename_window + 7) % 8);
    wait_store();
    wait_idle(4);
    expect_status(0);
  endtask

  task automatic test_errors();
    rwf_group group;
    rwf_operation producer;
    bit [6:0] tag;
    bit [63:0] data;
    int name;
    $display("PHASE bring-up");
    bring_up(1);

    $display("PHASE DR-06 flushes with writebacks in flight");
    random_profile();
    dst_percent = 100;
    wb_min = 2;
    wb_max = 7;
    mispredict_percent = 50;
    flush_min = 1;
    flush_max = 3;
    full_flush_per_mille = 8;
    auto_offer = 1;
    cycles(400);
    auto_offer = 0;
    full_flush_per_mille = 0;
    wait_idle(10);

    $display("PHASE DR-06 writeback at the flush edge to a freed entry");
    group = pair(-1, 3, -1, -1, -1, -1);
    group.checkpoint = 1;
    group.hold_checkpoint = 1;
    group.label = 500;
    directed.push_back(group);
    group = pair(17, 3, -1, 18, -1, -1);
    group.wb_latency[0] = -1;
    group.wb_latency[1] = -1;
    group.label = 501;
    directed.push_back(group);
    wait_presented();
    producer = find_live(501, 0);
    raw_valid.push_back(2'b11);
    raw_tag.push_back({find_live(501, 1).tag, producer.tag});
    raw_data.push_back({random.word(), random.word()});
    flush_request = find_checkpoint_label(500).id;
    cycles(1);
    wait_idle(10);
    if (model.error_edges.size() > 0) bench_fail("the bench itself sent a faulty writeback");
    expect_status(0);

    $display("PHASE fault: writeback to a free entry");
    tag = {1'b1, free_entry()};
    raw_valid.push_back(2'b01);
    raw_tag.push_back({7'd0, tag});
    raw_data.push_back({64'd0, random.word()});
    cycles(8);
    expect_status(1);
    expect_error_tag(tag);
    clear_error();
    expect_error_tag(tag);

    $display("PHASE fault: second writeback to a written entry");
    name = 19;
    auto_commit = 0;
    group = pair(name, -1, -1, -1, -1, -1);
    group.wb_latency[0] = 1;
    group.label = 510;
    directed.push_back(group);
    wait_presented();
    producer = find_live(510, 0);
    while (!producer.written) cycles(1);
    raw_valid.push_back(2'b10);
    raw_tag.push_back({producer.tag, 7'd0});
    raw_data.push_back({random.word(), 64'd0});
    cycles(2);
    directed.push_back(pair(-1, name, name, -1, name, -1));
    wait_presented();
    auto_commit = 1;
    wait_idle(4);
    directed.push_back(pair(-1, name, name, -1, name, -1));
    wait_idle(4);
    expect_status(1);
    expect_error_tag(producer.tag);
    clear_error();

    $display("PHASE fault: stale generation");
    name = 12;
    group = pair(name, -1, -1, -1, -1, -1);
    group.wb_latency[0] = -1;
    group.label = 520;
    directed.push_back(group);
    wait_presented();
    producer = find_live(520, 0);
    tag = producer.tag ^ 7'h40;
    raw_valid.push_back(2'b01);
    raw_tag.push_back({7'd0, tag});
    raw_data.push_back({64'd0, random.word()});
    cycles(2);
    directed.push_back(pair(-1, name, -1, -1, name, -1));
    wait_presented();
    raw_valid.push_back(2'b01);
    raw_tag.push_back({7'd0, producer.tag});
    raw_data.push_back({64'd0, random.word()});
    cycles(2);
    directed.push_back(pair(-1, name, -1, -1, name, -1));
    wait_idle(4);
    expect_status(1);
    expect_error_tag(tag);
    clear_error();

    $display("PHASE fault: both pipes to one entry");
    name = 5;
    group = pair(name, -1, -1, -1, -1, -1);
    group.wb_latency[0] = -1;
    group.label = 530;
    directed.push_back(group);
    wait_presented();
    producer = find_live(530, 0);
    raw_valid.push_back(2'b11);
    raw_tag.push_back({producer.tag, producer.tag});
    raw_data.push_back({random.word(), random.word()});
    cycles(2);
    directed.push_back(pair(-1, name, -1, -1, name, -1));
    wait_idle(4);
    expect_status(1);
    expect_error_tag(producer.tag);

    $display("PHASE fault: writebacks to entries freed by a flush and by a full flush");
    for (int kind = 0; kind < 2; kind++) begin
      rwf_checkpoint checkpoint;
      bit [6:0] killed[$];
      killed.delete();
      if (kind == 1) advance_tail(12);
      group = empty_group();
      set_op(group, 0, -1, 3, -1);
      group.checkpoint = 1;
      group.hold_checkpoint = 1;
      group.label = 540;
      directed.push_back(group);
      for (int k = 0; k < 10; k++) begin
        group = pair(8 + k, -1, -1, 1 + k % 7, -1, -1);
        group.wb_latency[0] = -1;
        group.wb_latency[1] = -1;
        group.label = 541;
        directed.push_back(group);
      end
      wait_presented();
      foreach (model.live[i]) if (model.live[i].label == 541) killed.push_back(model.live[i].tag);
      checkpoint = find_checkpoint_label(540);
      if (kind == 0 && !no_checkpoint(checkpoint)) begin
        flush_request = checkpoint.id;
        cycles(1);
      end else begin
        full_flush(model.rename_window);
      end
      cycles(2);

      // Write back each freed tag alone and read its error
      foreach (killed[i]) begin
        raw_valid.push_back(2'b01);
        raw_tag.push_back({7'd0, killed[i]});
        raw_data.push_back({64'd0, random.word()});
        cycles(4);
        expect_error_tag(killed[i]);
      end
      expect_status(1);
      clear_error();
      wait_until_ready();
    end

    $display("PHASE write of one to STATUS meets new errors");
    error_storm = 150;
    cycles(10);
    apb_write(12'h004, 32'h1);
    expect_status(1);
    while (error_storm > 0) cycles(1);
    cycles(10);
    clear_error();

    $display("PHASE read-only registers and unused offsets");
    apb_write(12'h000, 32'hffff_ffff);
    apb_write(12'h008, 32'hffff_ffff);
    apb_write(12'h00c, 32'hffff_ffff);
    apb_write(12'h010, 32'hffff_ffff);
    begin
      logic [31:0] value;
      apb_read(12'h000, value);
      apb_read(12'h007, value);
      apb_read(12'h010, value);
      apb_read(12'h3fc, value);
      apb_read(12'hffc, value);
      apb_read(12'h008, value);
    end
    expect_state(model.state_value());
  endtask

  task automatic test_spill_fill();
    $display("PHASE reset");
    bring_up(0);

    $display("PHASE fill all windows, fill beats with gaps");
    full_flush(0);
    store_gap_percent = 40;
    for (int w = 0; w < 8; w++) store_command(1, w);
    wait_store();
    directed.push_back(pair(1, -1, -1, 2, -1, -1));
    directed.push_back(pair(3, -1, -1, 4, -1, -1));
    directed.push_back(pair(5, -1, -1, 6, -1, -1));
    directed.push_back(pair(7, -1, -1, -1, -1, -1));
    wait_idle(4);

    $display("PHASE spill all windows, spill beats with gaps");
    full_flush(0);
    for (int w = 0; w < 8; w++) store_command(0, (w + 3) % 8);
    wait_store();

    $display("PHASE traffic, then spill at once behind the drain");
    random_profile();
    full_flush_per_mille = 0;
    store_gap_percent = 0;
    auto_offer = 1;
    cycles(300);
    auto_offer = 0;
    while (model.pending.size() > 0 || !no_group(offer) || model.live.size() > 0) cycles(1);
    full_flush(model.rename_window);
    for (int w = 0; w < 8; w++) store_command(0, w);
    wait_store();

    $display("PHASE fill with beats back to back and poisoned beats");
    full_flush(2);
    for (int w = 7; w >= 0; w--) store_command(1, w);
    wait_store();

    $display("PHASE traffic on the filled windows");
    auto_offer = 1;
    cycles(300);
    auto_offer = 0;
    wait_idle(20);

    $display("PHASE commit at the full-flush edge, then spill the window at once");
    auto_commit = 0;
    begin
      rwf_group group;
      rwf_operation first;
      rwf_operation second;
      int window;
      window = model.rename_window;
      group = pair(16, -1, -1, 25, -1, -1);
      group.wb_latency[0] = 1;
      group.wb_latency[1] = 1;
      group.label = 700;
      directed.push_back(group);
      wait_presented();
      first = find_live(700, 0);
      second = find_live(700, 1);
      while (!first.written || !second.written) cycles(1);
      commit_request = 2;
      flush_all_window = window;
      flush_all_request = 1;
      cycles(1);
      store_command(0, window);
      wait_store();
    end
    auto_commit = 1;

    $display("PHASE fill and spill one window back to back");
    full_flush(4);
    store_command(1, 4);
    store_command(0, 4);
    store_command(0, 3);
    wait_store();

    for (int bank = 0; bank < 2; bank++) begin
      fill_behind_backlog(bank, 0);
      fill_behind_backlog(bank, 1);
    end
    expect_status(0);
  endtask

  // Commit two results a cycle to one bank for ten cycles, then full flush and fill at once
  task automatic fill_behind_backlog(int bank, bit overlap);
    rwf_group group;
    int window;
    int fill_window;
    int names[12];
    int first_edge;

    window = model.rename_window;
    fill_window = overlap ? window : (window + 3) % 8;
    $display("PHASE fill of window %0d behind 20 commits to bank %0d of window %0d", fill_window, bank, window);
    for (int k = 0; k < 12; k++) names[k] = 8 + 2 * k + bank;

    // write back twenty results and hold their commits
    auto_commit = 0;
    for (int k = 0; k < 10; k++) begin
      group = pair(names[(2 * k) % 12], -1, -1, names[(2 * k + 1) % 12], -1, -1);
      group.wb_latency[0] = 1;
      group.wb_latency[1] = 1;
      directed.push_back(group);
    end
    wait_presented();
    while (!live_written() || wb_ops.size() > 0) cycles(1);
    if (model.live.size() != 20) bench_fail($sformatf("%0d live entries before the commit burst, expected 20", model.live.size()));

    // commit them over ten cycles, flush, and send the fill with its first beat four cycles on
    commit_request = 20;
    first_edge = edge_count + 1;
    while (commit_request > 0) cycles(1);
    full_flush(window);
    fill_beat_delay = 4;
    store_command(1, fill_window);
    wait_store();
    fill_beat_delay = 0;
    auto_commit = 1;
    $display("commits from edge %0d, last drain at edge %0d at the earliest, fill done in cycle %0d",
             first_edge, model.drain_empty_edge(), model.sf_done_cycle);

    // read the committed and the filled registers
    for (int name = 8; name < 32; name += 4) directed.push_back(pair(-1, name, name + 1, -1, name + 2, name + 3));
    wait_idle(4);
    if (!overlap) begin
      full_flush(fill_window);
      wait_until_ready();
      for (int name = 16; name < 32; name += 4) directed.push_back(pair(-1, name, name + 1, -1, name + 2, name + 3));
      wait_idle(4);
      full_flush(window);
      wait_until_ready();
    end
  endtask

  task automatic test_reset_clk();
    rwf_group group;
    logic [31:0] data;
    logic error;
    bit [6:0] tag;
    $display("PHASE bring-up");
    bring_up(1);

    $display("PHASE clk reset in mid-traffic with an APB read pending");
    random_profile();
    auto_offer = 1;
    cycles(200);
    reset_junk = 1;
    apb_start(0, 12'h004, 0);
    repeat (2) @(pstepped);
    rst_low_cycles = 60;
    rst_rise_edge = -1;
    apb_wait(data, error);
    $display("pending read ended with pslverr %b prdata 0x%08h", error, data);
    cycles(30);
    $display("PHASE APB accesses while the clk domain is in reset");
    apb_start(0, 12'h000, 0);
    apb_wait(data, error);
    if (error !== 1'b1) bench_fail("APB read in clk reset ended without pslverr");
    apb_start(1, 12'h004, 1);
    apb_wait(data, error);
    if (error !== 1'b1) bench_fail("APB write in clk reset ended without pslverr");
    auto_offer = 0;
    group = pair(9, 16, 24, 10, 9, 1);
    group.label = 600;
    offer = group;
    tag = 7'h45;
    raw_valid.push_back(2'b01);
    raw_tag.push_back({7'd0, tag});
    raw_data.push_back({64'd0, random.word()});
    while (model.reset_seen || rst_low_cycles > 0) cycles(1);
    $display("PHASE accesses in the first cycles after the clk reset");
    apb_start(0, 12'h008, 0);
    apb_wait(data, error);
    $display("first read after the reset ended with pslverr %b prdata 0x%08h", error, data);
    reset_junk = 0;
    wait_idle(10);
    if (model.group_count == 0) bench_fail("no group accepted after the reset");
    expect_status(1);
    expect_error_tag(tag);
    expect_state(model.state_value());
    clear_error();

    $display("PHASE clk reset during fills with an APB write pending");
    tag = {1'b0, free_entry()};
    raw_valid.push_back(2'b01);
    raw_tag.push_back({7'd0, tag});
    raw_data.push_back({64'd0, random.word()});
    cycles(6);
    full_flush(0);
    store_gap_percent = 50;
    for (int w = 0; w < 8; w++) store_command(1, w);
    while (!(model.sf_busy && model.sf_beat >= 3 && model.sf_window >= 1)) cycles(1);
    apb_start(1, 12'h004, 1);
    repeat (3) @(pstepped);
    rst_low_cycles = 50;
    rst_rise_edge = -1;
    reset_junk = 1;
    apb_wait(data, error);
    $display("pending write ended with pslverr %b", error);
    while (store_fill.size() > 0) void'(store_fill.pop_front());
    while (store_window.size() > 0) void'(store_window.pop_front());
    for (int w = 0; w < 8; w++) store_command(1, w);
    while (model.reset_seen || rst_low_cycles > 0) cycles(1);
    reset_junk = 0;
    store_gap_percent = 0;
    wait_store();
    directed.push_back(pair(1, -1, -1, 2, -1, -1));
    directed.push_back(pair(3, -1, -1, 4, -1, -1));
    directed.push_back(pair(5, -1, -1, 6, -1, -1));
    directed.push_back(pair(7, -1, -1, -1, -1, -1));
    wait_idle(10);
    expect_status(0);

    $display("PHASE shortest clk reset, full flush in the first cycle after it");
    random_profile();
    auto_offer = 1;
    cycles(100);
    rst_low_cycles = 4;
    rst_rise_edge = -1;
    cycles(3);
    auto_offer = 0;
    flush_all_window = 3;
    flush_all_request = 1;
    directed.push_back(pair(16, 24, 8, 25, 16, 31));
    while (model.reset_seen || rst_low_cycles > 0) cycles(1);
    wait_idle(10);
    expect_state(model.state_value());

    $display("PHASE APB transfers across short clk resets");
    for (int lead = 0; lead < 6; lead++) begin
      apb_start(0, lead % 2 == 0 ? 12'h008 : 12'h00c, 0);
      repeat (lead) @(pstepped);
      rst_low_cycles = 4;
      rst_rise_edge = -1;
      apb_wait(data, error);
      $display("read started %0d pclk cycles before a short clk reset ended with pslverr %b prdata 0x%08h", lead, error, data);
      while (model.reset_seen || rst_low_cycles > 0) cycles(1);
      cycles(3);
    end

    $display("PHASE APB reads set up two to three pclk cycles after a short clk reset begins");
    for (int phase = 0; phase < 18; phase++) begin
      int resets;
      real begin_at;
      cycles(7 + phase);
      resets = model.reset_assert_time.size();
      rst_low_cycles = 4;
      rst_rise_edge = -1;
      while (model.reset_assert_time.size() == resets) @(pstepped);
      begin_at = model.reset_assert_time[resets];
      while (pclk_at <= begin_at) @(pstepped);
      apb_start(0, 12'h00c, 0);
      apb_wait(data, error);
      $display("read set up %0.1f ns after a short clk reset began ended with pslverr %b", apb_setup_time - begin_at, error);
      while (model.reset_seen || rst_low_cycles > 0) cycles(1);
      cycles(3);
    end

    reset_across_status_write();
    full_flush(0);
    for (int w = 0; w < 8; w++) store_command(1, w);
    wait_store();
    random_profile();
    auto_offer = 1;
    cycles(200);
    auto_offer = 0;
    wait_idle(10);
    expect_status(0);
  endtask


  // Pull rst_n low for four clk cycles around a pending write of one to STATUS, with RB_ERROR set.
  // The reset clears RB_ERROR itself, so a wrong writeback sets it again at the first edge after the
  // reset. The clk side refuses requests for 14 cycles after its reset, so the write can act after
  // the reset only once that error is in. The write must therefore leave STATUS at 1 when it ends
  // with pslverr, and also when it ends normally but was set up before the reset began, since its
  // one action came before the reset. Only a write set up after the reset began that ends normally
  // leaves 0.
  task automatic reset_across_status_write();
    logic [31:0] data;
    logic error;
    logic [31:0] first_data;
    logic first_error;
    bit [6:0] tag;
    real setup_at;
    real target;
    real begin_at;
    real fall_at;
    real phase;
    real phases[$];
    int resets;
    int offset;
    int distinct;
    bit [31:0] expected;

    $display("PHASE clk reset of four cycles swept across a pending write of one to STATUS");
    for (int trial = 0; trial < 26; trial++) begin

      // set RB_ERROR
      tag = {1'b1, free_entry()};
      raw_valid.push_back(2'b01);
      raw_tag.push_back({7'd0, tag});
      raw_data.push_back({64'd0, random.word()});
      cycles(8);

      if (trial < 20) begin
        // start the write on an even or odd pclk edge, so both alignments of clk are taken
        offset = trial / 2 - 3;
        @(pstepped);
        if (pclk_count % 2 != trial % 2) @(pstepped);
        apb_start(1, 12'h004, 1);
        setup_at = pclk_at + 2.0 * PCLK_PERIOD;

        // sample rst_n low first at the clk edge at or after the setup edge plus the offset
        target = setup_at + offset * clk_period;
        cycles(1);
        while (edge_at + 2.0 * clk_period < target - 0.001) cycles(1);
        resets = model.reset_assert_time.size();
        rst_low_cycles = 4;
        rst_rise_edge = -1;
        while (!model.reset_seen) cycles(1);
      end else begin
        // set the write up two to seven pclk cycles after rst_n falls, across the end of the refusal
        resets = model.reset_assert_time.size();
        rst_low_cycles = 4;
        rst_rise_edge = -1;
        while (!model.reset_seen) cycles(1);
      end

      // queue the wrong writeback for the first edge after the reset
      tag = {1'b0, free_entry()};
      raw_valid.push_back(2'b01);
      raw_tag.push_back({7'd0, tag});
      raw_data.push_back({64'd0, random.word()});
      if (trial >= 20) begin
        repeat (trial - 19) @(pstepped);
        apb_start(1, 12'h004, 1);
        setup_at = pclk_at + 2.0 * PCLK_PERIOD;
      end
      while (model.reset_assert_time.size() == resets) cycles(1);
      begin_at = model.reset_assert_time[resets];
      fall_at = begin_at - 2.0 * clk_period;
      phase = fall_at - pclk_at;
      while (phase < 0.0) phase += PCLK_PERIOD;
      while (phase >= PCLK_PERIOD) phase -= PCLK_PERIOD;
      phases.push_back(phase);

      // read at once when the write ends, then again when all has settled
      apb_wait(data, error);
      apb_start(0, 12'h004, 0);
      apb_wait(first_data, first_error);
      while (model.reset_seen || rst_low_cycles > 0) cycles(1);
      cycles(30);
      if (error !== 1'b0 || setup_at < begin_at) expected = 1;
      else expected = 0;
      $display("rst_n low from %0.2f ns after the setup edge (pclk phase %0.2f ns): write pslverr %b, next read pslverr %b prdata 0x%0h, STATUS expected %0d",
               fall_at - setup_at, phase, error, first_error, first_data, expected);
      expect_status(expected);
      expect_error_tag(tag);
    end
    phases.sort();
    distinct = 1;
    foreach (phases[i]) if (i > 0 && phases[i] - phases[i - 1] > 0.05) distinct++;
    $display("clk reset starts at %0d distinct pclk phases from %0.2f to %0.2f ns", distinct, phases[0], phases[phases.size() - 1]);
    clear_error();
  endtask

  task automatic test_stalls();
    rwf_group group;
    int stalls;
    int checkpoint_stalls;
    int accepted;
    int offered;
    $display("PHASE bring-up");
    bring_up(1);

    for (int latency = 1; latency <= 3; latency++) begin
      $display("PHASE DR-04 back-to-back SAVE/RESTORE groups, release %0d cycles after presentation", latency);

      // Give a quarter of the operations a destination, so that about ten entries are in use and
      // every stall seen here comes from the checkpoints
      two_op_percent = 100;
      dst_percent = 25;
      sr_percent = 100;
      both_sr_percent = 0;
      split_percent = 0;
      branch_percent = 0;
      mispredict_percent = 0;
      release_min = latency;
      release_max = latency;
      wait_idle(4);
      stalls = model.stalled_cycles;
      checkpoint_stalls = model.checkpoint_stalls;
      accepted = model.accepted_operations;
      offered = model.offered_cycles;
      for (int i = 0; i < 60; i++) directed.push_back(random_group());
      wait_presented();
      $display("release after %0d cycles: %0d operations in %0d offered cycles, %0d decode stall cycles, %0d checkpoint stall cycles",
               latency, model.accepted_operations - accepted, model.offered_cycles - offered,
               model.stalled_cycles - stalls, model.checkpoint_stalls - checkpoint_stalls);
      $display("FIGURE checkpoint_stall_cycles_release_%0d %0d", latency, model.checkpoint_stalls - checkpoint_stalls);
      // Expect no stall for releases up to two cycles after presentation. A group then holds its
      // checkpoint for at most seven accepting edges, so one of the eight stays free.
      if (latency <= 2 && model.stalled_cycles != stalls)
        bench_fail($sformatf("decode stalled %0d cycles with releases %0d cycles after presentation", model.stalled_cycles - stalls, latency));
    end
    wait_idle(10);

    // Expect all eight, because dec_ready needs one free checkpoint and each of these groups takes one
    $display("PHASE checkpoints held until decode stops, then released one at a time");
    auto_release = 0;
    sr_percent = 0;
    for (int i = 0; i < 12; i++) begin
      group = random_group();
      group.checkpoint = 1;
      directed.push_back(group);
    end
    cycles(40);
    if (model.checkpoints.size() != 8) bench_fail($sformatf("%0d checkpoints live, expected 8", model.checkpoints.size()));
    expect_state(model.state_value());
    while (model.checkpoints.size() > 0) begin
      release_request = 1;
      cycles(7);
    end
    auto_release = 1;
    wait_idle(10);

    $display("PHASE back-to-back split groups");
    sr_percent = 100;
    both_sr_percent = 50;
    split_percent = 100;
    release_min = 1;
    release_max = 2;
    for (int i = 0; i < 40; i++) directed.push_back(random_group());
    wait_presented();
    wait_idle(10);

    $display("PHASE rename buffer full, freed one commit at a time");
    sr_percent = 0;
    dst_percent = 100;
    auto_commit = 0;
    for (int i = 0; i < model.depth; i++) directed.push_back(random_group());
    cycles(60);
    while (directed.size() > 0 || !no_group(offer) || model.pending.size() > 0) begin
      commit_request = 1;
      cycles(4);
    end
    auto_commit = 1;
    wait_idle(10);
    expect_state(model.state_value());

    latency_under_pressure();
    expect_state(model.state_value());
    expect_status(0);
  endtask

  // Offer groups every cycle where the block must refuse some, and hold every part to L of at most 5
  task automatic latency_under_pressure();
    rwf_group group;
    int parts;
    int limit;

    model.clear_statistics();
    release_min = 1;
    release_max = 2;

    $display("PHASE latency: back-to-back split groups, each a SAVE or RESTORE read by slot 1");
    for (int i = 0; i < 24; i++) begin
      group = empty_group();
      set_op(group, 0, 8 + i % 8, 16 + i % 8, 1 + i % 7);
      if (i % 2 == 0) group.save[0] = 1;
      else group.restore[0] = 1;
      set_op(group, 1, 17 + i % 7, 8 + i % 8, 24 + i % 8);
      directed.push_back(group);
    end
    wait_presented();
    wait_idle(4);

    $display("PHASE latency: back-to-back groups with a SAVE or RESTORE in both slots");
    for (int i = 0; i < 24; i++) begin
      group = empty_group();
      set_op(group, 0, i % 3 == 0 ? -1 : 14, 14, 16 + i % 8);
      set_op(group, 1, 15, 30, i % 4 == 0 ? 14 : 9);
      group.save = i % 4 == 3 ? 2'b00 : 2'b11 ^ {1'b0, i[0]};
      group.restore = ~group.save;
      directed.push_back(group);
    end
    wait_presented();
    wait_idle(4);

    // Fill the eighth checkpoint with a split group of two SAVEs, which takes one
    $display("PHASE latency: all eight checkpoints live, a SAVE group offered, a release 10 cycles later");
    for (int i = 0; i < 7; i++) begin
      group = pair(-1, 3 + i % 4, -1, -1, 8 + i, -1);
      group.checkpoint = 1;
      group.hold_checkpoint = 1;
      directed.push_back(group);
    end
    group = empty_group();
    set_op(group, 0, -1, 16, -1);
    set_op(group, 1, -1, 17, -1);
    group.save = 2'b11;
    group.hold_checkpoint = 1;
    directed.push_back(group);
    group = empty_group();
    set_op(group, 0, 14, 14, -1);
    group.save[0] = 1;
    group.label = 900;
    directed.push_back(group);
    limit = 0;
    while (model.checkpoints.size() < 8 && limit < 100) begin
      cycles(1);
      limit++;
    end
    if (model.checkpoints.size() != 8) bench_fail($sformatf("%0d checkpoints live, expected 8", model.checkpoints.size()));
    cycles(10);
    $display("all eight checkpoints held for 10 cycles, SAVE group %0s", no_group(offer) ? "accepted" : "still offered");
    if (no_group(offer)) bench_fail("SAVE group accepted with no free checkpoint");
    release_request = 1;
    cycles(10);
    $display("one checkpoint released, SAVE group %0s", no_group(offer) ? "accepted" : "still offered");
    if (!no_group(offer)) bench_fail("SAVE group still refused 10 cycles after a checkpoint was released");
    wait_presented();
    while (model.checkpoints.size() > 0) begin
      release_request = 1;
      cycles(2);
    end
    wait_idle(4);

    $display("PHASE latency: rename buffer nearly full, groups offered every cycle, one commit every other cycle");
    auto_commit = 0;
    for (int i = 0; i < 80; i++) begin
      group = pair(8 + i % 16, 16 + i % 8, 1 + i % 7, i % 3 == 2 ? -1 : 24 + i % 8, 8 + (i + 3) % 16, -1);
      directed.push_back(group);
    end
    cycles(30);
    while (directed.size() > 0 || !no_group(offer)) begin
      commit_request = 1;
      cycles(2);
    end
    auto_commit = 1;
    wait_idle(10);

    parts = model.presented_parts;
    $display("latency under pressure: %0d parts, L from %0d to %0d, %0d cycles with dec_valid high and dec_ready low",
             parts, model.latency_min, model.latency_max, model.stalled_cycles);
    $display("FIGURE operand_latency_max_pressure %0d", model.latency_max);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    bit [6:0] tag;
    $display("PHASE bring-up");
    bring_up(1);
    random_profile();
    full_flush_per_mille = 0;
    auto_offer = 1;

    for (int round = 0; round < 6; round++) begin
      $display("PHASE pclk reset %0d pclk cycles into a pending read, clk traffic running", round);
      apb_start(0, round % 2 == 0 ? 12'h000 : 12'h008, 0);
      repeat (1 + round) @(pstepped);
      preset_low_cycles = 5;
      apb_wait(data, error);
      while (preset_low_cycles > 0) @(pstepped);
      apb_start(0, 12'h000, 0);
      apb_wait(data, error);
      if (error !== 1'b0 || data[31:16] !== 16'h5257) bench_fail($sformatf("read in the first cycle after the pclk reset: pslverr %b prdata 0x%08h", error, data));
      cycles(20);
    end

    // Start the read right after another, so it waits for the handshake to settle when preset_n falls
    for (int lead = 0; lead < 4; lead++) begin
      $display("PHASE pclk reset %0d pclk cycles into a read queued behind another", lead);
      apb_read(12'h000, data);
      apb_start(0, 12'h008, 0);
      repeat (1 + lead) @(pstepped);
      preset_low_cycles = 8;
      apb_wait(data, error);
      while (preset_low_cycles > 0) @(pstepped);
      apb_read(12'h000, data);
      if (data[31:16] !== 16'h5257) bench_fail($sformatf("read after the pclk reset: prdata 0x%08h", data));
    end

    $display("PHASE pclk reset with a write of one to STATUS pending");
    auto_offer = 0;
    wait_idle(10);
    tag = {1'b1, free_entry()};
    raw_valid.push_back(2'b01);
    raw_tag.push_back({7'd0, tag});
    raw_data.push_back({64'd0, random.word()});
    cycles(8);
    auto_offer = 1;
    apb_start(1, 12'h004, 1);
    repeat (3) @(pstepped);
    preset_low_cycles = 6;
    apb_wait(data, error);
    while (preset_low_cycles > 0) @(pstepped);
    apb_read(12'h004, data);
    $display("STATUS after the lost or finished write: 0x%08h", data);
    expect_error_tag(tag);
    clear_error();

    $display("PHASE pclk reset between transfers");
    preset_low_cycles = 4;
    repeat (6) @(pstepped);
    apb_read(12'h008, data);
    auto_offer = 0;
    wait_idle(20);
    expect_status(0);
    expect_state(model.state_value());
  endtask

  // Select the run

  initial begin
    int seed;
    real limit_ns;
    bench_errors = 0;
    clk_period = 1.111;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    model = new(clk_period);
    model.trace = $test$plusargs("trace");
    model.trace_from = 0;
    model.trace_to = 1 << 30;
    void'($value$plusargs("trace_from=%d", model.trace_from));
    void'($value$plusargs("trace_to=%d", model.trace_to));
    random = new(seed);
    default_profile();
    drive = '{default: '0};
    drive.rst_n = 0;
    apply_drive();
    preset_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 16'd0;
    seen = sample_outputs();
    preset_low_cycles = 0;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);
    clocks_on = 1;

    case (test_name)
      "workload": test_workload();
      "parked": test_parked();
      "random": test_random();
      "checkpoints": test_checkpoints();
      "bypass": test_bypass();
      "drain": test_drain();
      "errors": test_errors();
      "spill_fill": test_spill_fill();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "stalls": test_stalls();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // Stop a hung run
  initial begin
    real limit;
    limit = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    wait (clocks_on);
    #(limit);
    $display("BENCH ERROR: watchdog after %0.0f ns", limit);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
