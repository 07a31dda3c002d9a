`timescale 1ns / 1ps

module vpe_top_tb;
  import vpe_pkg::*;
  import vpe_bench_pkg::*;
  import vpe_model_pkg::*;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_STEP = 16'h0003;
  localparam logic [15:0] ADDR_REPORT_SETUP = 16'h0004;
  localparam logic [15:0] ADDR_UPDATE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0006;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0009;
  localparam logic [15:0] ADDR_COEF_SELECT = 16'h0010;
  localparam logic [15:0] ADDR_COEF_COMMAND = 16'h0011;
  localparam logic [15:0] ADDR_COEF_DATA = 16'h0020;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h5650_4531;

  // bounds and fixed durations
  localparam int VECTOR_BOUND = (MAC_CELLS == 2) ? 20 : 16;
  localparam int UPDATE_BOUND = (MAC_CELLS == 2) ? 54 : 40;
  localparam int LANE_SPACING = 16 / MAC_CELLS;
  localparam int INIT_CYCLES = 256;
  localparam int READY_WITHIN = 300;
  localparam int MARCH_CYCLES = 10 * 2048;
  localparam int REPORT_SAMPLES = 2048;

  // The specification bounds an update from its request on the update bus. The bench sees only the last
  // sample of the report, so it allows this many cycles for the tracking controller to read the tone and
  // form the request, plus two more for each tone ahead of it in the report.
  localparam int TRACKING_ALLOWANCE = 12;

  // An update cannot be written sooner than this after its report is complete, whatever the design.
  localparam int UPDATE_EARLIEST = 16;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic ds_in_valid;
  logic ds_in_ready;
  logic ds_in_first;
  logic [95:0] ds_in_data;
  logic ds_out_valid;
  logic ds_out_ready;
  logic ds_out_first;
  logic [95:0] ds_out_data;
  logic us_in_valid;
  logic us_in_ready;
  logic us_in_first;
  logic [95:0] us_in_data;
  logic us_out_valid;
  logic us_out_ready;
  logic us_out_first;
  logic [95:0] us_out_data;
  logic err_valid;
  logic err_ready;
  logic err_first;
  logic [38:0] err_data;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  vpe_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .ds_in_valid(ds_in_valid),
    .ds_in_ready(ds_in_ready),
    .ds_in_first(ds_in_first),
    .ds_in_data(ds_in_data),
    .ds_out_valid(ds_out_valid),
    .ds_out_ready(ds_out_ready),
    .ds_out_first(ds_out_first),
    .ds_out_data(ds_out_data),
    .us_in_valid(us_in_valid),
    .us_in_ready(us_in_ready),
    .us_in_first(us_in_first),
    .us_in_data(us_in_data),
    .us_out_valid(us_out_valid),
    .us_out_ready(us_out_ready),
    .us_out_first(us_out_first),
    .us_out_data(us_out_data),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_first(err_first),
    .err_data(err_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  // run selection
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.889;
  int errors = 0;

  // clocks
  int high_ps;
  int low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0 + 0.5) - high_ps;
    clk_core = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk_core = 1'b1;
      #(high_ps * 1ps);
      clk_core = 1'b0;
    end
  end

  // The register clock starts at an odd phase, so the two clocks drift against each other.
  initial begin
    clk_reg = 1'b0;
    #3.3ns;
    forever begin
      #5ns;
      clk_reg = ~clk_reg;
    end
  end

  // failure reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", test_name, message, $realtime, cycle);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic vector_t random_vector();
    vector_t vector;
    bit extreme;
    longint value;
    extreme = random_below(8) == 0;
    for (int part = 0; part < 8; part++) begin
      if (extreme)
        value = (random_below(2) == 0) ? -2048 : 2047;
      else
        value = random_range(-2048, 2047);
      vector[12 * part +: 12] = value[11:0];
    end
    return vector;
  endfunction

  // matrix versions
  // Every tone of each matrix keeps the list of values it has been given. A vector may be precoded with any
  // version from the oldest one not yet ruled out to the newest that could have been written before the
  // vector left. Versions are never used out of order.
  matrix_t history [2][512][$];
  longint visible [2][512][$];
  int seen [2][512];

  function automatic void reset_history();
    for (int m = 0; m < 2; m++) begin
      for (int t = 0; t < 512; t++) begin
        history[m][t].delete();
        visible[m][t].delete();
        history[m][t].push_back(identity());
        visible[m][t].push_back(0);
        seen[m][t] = 0;
      end
    end
  endfunction

  function automatic int add_version(int m, int t, matrix_t value, longint from);
    history[m][t].push_back(value);
    visible[m][t].push_back(from);
    return history[m][t].size() - 1;
  endfunction

  function automatic matrix_t latest(int m, int t);
    return history[m][t][history[m][t].size() - 1];
  endfunction

  function automatic void strict_all();
    for (int m = 0; m < 2; m++) begin
      for (int t = 0; t < 512; t++)
        seen[m][t] = history[m][t].size() - 1;
    end
  endfunction

  // vector streams
  typedef struct {
    bit first;
    vector_t data;
    longint not_before;
    bit require_latest;
    bit at_tone_511;
  } vector_item_t;

  typedef struct {
    int dir;
    bit first;
    int tone;
    vector_t data;
    longint in_edge;
    bit contended;
    int min_version;
  } vector_entry_t;

  vector_item_t items [2][$];
  vector_item_t presented [2];
  logic in_valid [2];
  logic in_first [2];
  vector_t in_data [2];
  int in_gap_percent [2];

  assign ds_in_valid = in_valid[0];
  assign ds_in_first = in_first[0];
  assign ds_in_data = in_data[0];
  assign us_in_valid = in_valid[1];
  assign us_in_first = in_first[1];
  assign us_in_data = in_data[1];

  logic out_ready [2];
  int out_ready_percent [2];
  int out_stall_left [2];

  assign ds_out_ready = out_ready[0];
  assign us_out_ready = out_ready[1];

  vector_entry_t expected [$];
  int contended_in_flight = 0;
  bit synced [2];
  int tone_count [2];
  longint lane_last [4];
  bit stalled [2];
  vector_t stalled_data [2];
  logic stalled_first [2];
  longint transfer_edge [2];
  longint tone_511_edge [2];
  longint late_offer_edge [2];

  // vector statistics
  longint vectors_accepted = 0;
  longint vectors_dropped = 0;
  longint vectors_delivered = 0;
  int latency_max = 0;
  int latency_min = 1000;
  bit measure_burst = 0;
  longint burst_first_edge = 0;
  longint burst_last_edge = 0;
  longint burst_count = 0;

  // error stream
  typedef struct {
    bit first;
    sample_t data;
    longint not_before;
  } sample_item_t;

  sample_item_t samples [$];
  sample_item_t presented_sample;
  logic sample_valid;
  logic sample_first;
  sample_t sample_data;
  int err_gap_percent = 0;

  assign err_valid = sample_valid;
  assign err_first = sample_first;
  assign err_data = sample_data;

  sample_t fill [REPORT_SAMPLES];
  bit fill_active = 0;
  int fill_index = 0;
  logic [15:0] fill_setup;
  longint samples_accepted = 0;
  longint samples_dropped = 0;
  int reports_started = 0;
  int reports_completed = 0;
  longint report_first_edge [$];
  longint report_complete_edge [$];
  longint report_blocked_edge [$];
  longint last_blocked_edge = 0;
  int blocked_run = 0;
  longint release_edge = 0;
  bit record_blocking = 0;
  bit blocked_history [$];

  // predicted report processing
  typedef struct {
    int m;
    int t;
    int index;
  } held_version_t;

  held_version_t held [$];
  longint expected_written = 0;
  longint expected_dropped = 0;
  request_u_t report_u [2][512];
  logic [7:0] report_codes [2][512];
  int report_version [2][512];

  // register shadows
  logic [15:0] step_shadow = '0;
  logic [15:0] setup_shadow = '0;
  bit track_shadow = 0;

  // blocked windows
  longint bist_block_from = NEVER;
  longint bist_block_until = 0;

  // core clock domain
  // A reset pulse that falls and rises between two edges acts at the next edge, so that edge counts as
  // one in reset.
  longint cycle = 0;
  int core_reset_edges = 0;
  longint core_release_edge = 0;
  bit ready_since_release = 0;
  bit core_reset_fell = 0;
  bit release_after_one_edge = 0;

  always @(negedge rst_core_n)
    core_reset_fell = 1;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    release_after_one_edge = 0;
    if (!rst_core_n || core_reset_fell) begin
      core_reset_edges++;
    end else begin
      if (core_reset_edges > 0) begin
        core_release_edge = cycle;
        ready_since_release = 0;
        release_after_one_edge = core_reset_edges == 1;
      end
      core_reset_edges = 0;
    end
    core_reset_fell = 0;
    check_reset_outputs();
    monitor_outputs();
    check_direction_rule();
    monitor_input(0, ds_in_ready);
    monitor_input(1, us_in_ready);
    monitor_samples();
    drive_input(0, ds_in_ready);
    drive_input(1, us_in_ready);
    drive_samples();
    drive_out_ready();
  end

  // idle ports in reset and test
  function automatic void check_reset_outputs();
    if (core_reset_edges >= 3) begin
      if (ds_in_ready || us_in_ready)
        fail($sformatf("ds_in_ready %b us_in_ready %b in core reset, expected 0", ds_in_ready, us_in_ready));
      if (err_ready)
        fail("err_ready 1 in core reset, expected 0");
      if (ds_out_valid || us_out_valid)
        fail($sformatf("ds_out_valid %b us_out_valid %b in core reset, expected 0", ds_out_valid, us_out_valid));
    end
    if (ds_in_ready && us_in_ready && (core_reset_edges == 0 || core_reset_edges >= 3))
      fail("ds_in_ready and us_in_ready both 1");
    if (core_reset_edges == 0 && (ds_in_ready || us_in_ready))
      ready_since_release = 1;
    if (core_reset_edges == 0 && cycle - core_release_edge == READY_WITHIN && core_release_edge > 0 && !ready_since_release
        && (in_valid[0] || in_valid[1]))
      fail($sformatf("no input ready within %0d cycles of the core reset release", READY_WITHIN));
    if (core_reset_edges == 0 && cycle - core_release_edge < INIT_CYCLES && (ds_in_ready || us_in_ready))
      fail($sformatf("ds_in_ready %b us_in_ready %b %0d cycles after core reset, before initialization can end",
                     ds_in_ready, us_in_ready, cycle - core_release_edge));
    if (cycle >= bist_block_from && cycle < bist_block_until) begin
      if (ds_in_ready || us_in_ready)
        fail($sformatf("ds_in_ready %b us_in_ready %b %0d cycles into a memory test, expected 0",
                       ds_in_ready, us_in_ready, cycle - bist_block_from));
      if (err_ready)
        fail($sformatf("err_ready 1 %0d cycles into a memory test, expected 0", cycle - bist_block_from));
    end
  endfunction

  // outputs
  function automatic void monitor_outputs();
    logic valid [2];
    logic first [2];
    vector_t data [2];
    int order [$];
    valid[0] = ds_out_valid;
    valid[1] = us_out_valid;
    first[0] = ds_out_first;
    first[1] = us_out_first;
    data[0] = ds_out_data;
    data[1] = us_out_data;
    for (int p = 0; p < 2; p++) begin
      if (stalled[p] && core_reset_edges == 0 && (valid[p] !== 1'b1 || first[p] !== stalled_first[p] || data[p] !== stalled_data[p]))
        fail($sformatf("%s_out changed while stalled: valid %b first %b data %h, held first %b data %h",
                       port_name(p), valid[p], first[p], data[p], stalled_first[p], stalled_data[p]));
      stalled[p] = valid[p] && !out_ready[p] && core_reset_edges == 0;
      stalled_first[p] = first[p];
      stalled_data[p] = data[p];
      if (valid[p] && !out_ready[p])
        mark_contended();
      if (valid[p] && out_ready[p] && core_reset_edges < 3 && core_release_edge > 0)
        order.push_back(p);
    end
    if (order.size() == 2 && expected.size() > 0 && expected[0].dir == 1) begin
      order[0] = 1;
      order[1] = 0;
    end
    foreach (order[i])
      check_output(order[i], first[order[i]], data[order[i]]);
    if (core_reset_edges == 2 || release_after_one_edge) begin
      expected.delete();
      contended_in_flight = 0;
    end
  endfunction

  function automatic string port_name(int p);
    return (p == 0) ? "ds" : "us";
  endfunction

  function automatic void mark_contended();
    foreach (expected[i]) begin
      if (!expected[i].contended) begin
        expected[i].contended = 1;
        contended_in_flight++;
      end
    end
  endfunction

  function automatic void check_output(int p, logic first, vector_t data);
    vector_entry_t entry;
    int latency;
    int found;
    if (expected.size() == 0) begin
      fail($sformatf("%s_out delivered %h with no vector outstanding", port_name(p), data));
      return;
    end
    entry = expected.pop_front();
    if (entry.contended)
      contended_in_flight--;
    vectors_delivered++;
    latency = int'(cycle - entry.in_edge);
    if (entry.dir != p)
      fail($sformatf("%s_out delivered the vector of %s tone %0d accepted at cycle %0d", port_name(p),
                     port_name(entry.dir), entry.tone, entry.in_edge));
    if (first !== entry.first)
      fail($sformatf("%s_out_first %b for tone %0d, expected %b", port_name(p), first, entry.tone, entry.first));
    found = -1;
    for (int j = seen[entry.dir][entry.tone]; j < history[entry.dir][entry.tone].size(); j++) begin
      if (found < 0 && visible[entry.dir][entry.tone][j] <= cycle && j >= entry.min_version
          && precode(history[entry.dir][entry.tone][j], entry.data) === data)
        found = j;
    end
    if (found < 0) begin
      fail($sformatf("%s_out_data %h for tone %0d accepted at cycle %0d, expected %h (versions %0d to %0d, at least %0d)",
                     port_name(p), data, entry.tone, entry.in_edge,
                     precode(latest(entry.dir, entry.tone), entry.data), seen[entry.dir][entry.tone],
                     history[entry.dir][entry.tone].size() - 1, entry.min_version));
    end else begin
      seen[entry.dir][entry.tone] = found;
    end
    if (!entry.contended) begin
      if (latency > VECTOR_BOUND)
        fail($sformatf("%s tone %0d took %0d cycles from input to output, bound %0d", port_name(p), entry.tone,
                       latency, VECTOR_BOUND));
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
  endfunction

  // direction changes
  // The ingress turns only after tone 511 or when the served input offers no vector. A vector that waits on
  // the other input at the edge that transfers tone 511 makes the turn due, even one first offered in the
  // cycle before that edge. A turn before tone 511 is judged against the served input's valid from the edge
  // before its last transfer.
  int served = -1;
  longint served_edge = 0;
  bit served_tone_511 = 0;
  bit turn_due = 0;
  bit offered_throughout [2];
  logic valid_before [2];

  function automatic void check_direction_rule();
    logic ready [2];
    int other;
    ready[0] = ds_in_ready;
    ready[1] = us_in_ready;
    if (core_reset_edges > 0) begin
      served = -1;
      turn_due = 0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (in_valid[d] && ready[d]) begin
          other = 1 - d;
          if (turn_due && d == served)
            fail($sformatf("%s input served again after tone 511 while %s waited", port_name(d), port_name(other)));
          if (served == other && synced[other] && !served_tone_511 && offered_throughout[other])
            fail($sformatf("ingress turned to %s while %s offered tone %0d without a gap since it transferred tone %0d at cycle %0d",
                           port_name(d), port_name(other), (tone_count[other] + 1) % 512, tone_count[other],
                           served_edge));
          served = d;
          served_edge = cycle;
          served_tone_511 = synced[d] && !presented[d].first && tone_count[d] == 510;
          turn_due = served_tone_511 && in_valid[other] && !ready[other];
          offered_throughout[d] = valid_before[d];
        end else if (!in_valid[d]) begin
          offered_throughout[d] = 0;
        end
      end
    end
    for (int d = 0; d < 2; d++)
      valid_before[d] = in_valid[d];
  endfunction

  // inputs
  function automatic void monitor_input(int d, logic ready);
    if (!(in_valid[d] && ready))
      return;
    if (core_reset_edges > 0)
      return;
    accept_vector(d, presented[d]);
  endfunction

  function automatic void accept_vector(int d, vector_item_t item);
    vector_entry_t entry;
    int tone;
    int lane;
    if (!synced[d] && !item.first) begin
      vectors_dropped++;
      return;
    end
    tone = item.first ? 0 : (tone_count[d] + 1) % 512;
    synced[d] = 1;
    tone_count[d] = tone;
    transfer_edge[d] = cycle;
    if (tone == 511)
      tone_511_edge[d] = cycle;
    lane = tone % 4;
    entry.dir = d;
    entry.first = item.first;
    entry.tone = tone;
    entry.data = item.data;
    entry.in_edge = cycle;
    entry.contended = contended_in_flight > 0 || cycle - lane_last[lane] < LANE_SPACING;
    entry.min_version = item.require_latest ? history[d][tone].size() - 1 : 0;
    lane_last[lane] = cycle;
    if (record_accesses) begin
      vector_edges[lane].push_back(cycle);
      vector_addresses[lane].push_back({d[0], 7'(tone / 4)});
    end
    if (entry.contended)
      contended_in_flight++;
    expected.push_back(entry);
    vectors_accepted++;
    if (measure_burst) begin
      if (burst_count == 0)
        burst_first_edge = cycle;
      burst_last_edge = cycle;
      burst_count++;
    end
  endfunction

  function automatic void drive_input(int d, logic ready);
    bit busy;
    vector_item_t item;
    busy = in_valid[d] && !ready;
    if (busy)
      return;
    // An item marked at_tone_511 is first offered in the cycle that ends with the edge that can transfer
    // tone 511 of the other direction.
    if (items[d].size() > 0 && items[d][0].not_before <= cycle + 1
        && (!items[d][0].at_tone_511 || (transfer_edge[1 - d] == cycle && tone_count[1 - d] == 510))
        && random_below(100) >= in_gap_percent[d]) begin
      item = items[d].pop_front();
      if (item.at_tone_511)
        late_offer_edge[d] = cycle + 1;
      presented[d] <= item;
      in_valid[d] <= 1'b1;
      in_first[d] <= item.first;
      in_data[d] <= item.data;
    end else begin
      in_valid[d] <= 1'b0;
      in_first[d] <= random_below(2) == 1;
      in_data[d] <= random_vector();
    end
  endfunction

  function automatic void drive_out_ready();
    for (int p = 0; p < 2; p++) begin
      if (out_stall_left[p] > 0) begin
        out_stall_left[p]--;
        out_ready[p] <= 1'b0;
      end else if (out_ready_percent[p] < 100 && random_below(200) == 0) begin
        out_stall_left[p] = random_range(8, 40);
        out_ready[p] <= 1'b0;
      end else begin
        out_ready[p] <= random_below(100) < out_ready_percent[p];
      end
    end
  endfunction

  // error stream
  function automatic void monitor_samples();
    if (record_blocking && sample_valid)
      blocked_history.push_back(!err_ready);
    if (sample_valid && !err_ready) begin
      last_blocked_edge = cycle;
      blocked_run++;
    end
    if (!(sample_valid && err_ready))
      return;
    if (blocked_run >= 100)
      release_edge = cycle;
    blocked_run = 0;
    if (core_reset_edges > 0)
      return;
    accept_sample(presented_sample);
  endfunction

  function automatic void accept_sample(sample_item_t item);
    samples_accepted++;
    if (item.first) begin
      fill_active = 1;
      fill_index = 0;
      fill_setup = setup_shadow;
      report_first_edge.push_back(cycle);
      reports_started++;
    end
    if (!fill_active) begin
      samples_dropped++;
      return;
    end
    fill[fill_index] = item.data;
    fill_index++;
    if (fill_index == REPORT_SAMPLES) begin
      fill_active = 0;
      complete_report();
    end
  endfunction

  function automatic void drive_samples();
    bit busy;
    sample_item_t item;
    busy = sample_valid && !err_ready;
    if (busy)
      return;
    if (samples.size() > 0 && samples[0].not_before <= cycle + 1 && random_below(100) >= err_gap_percent) begin
      item = samples.pop_front();
      presented_sample <= item;
      sample_valid <= 1'b1;
      sample_first <= item.first;
      sample_data <= item.data;
    end else begin
      sample_valid <= 1'b0;
      sample_first <= random_below(2) == 1;
      sample_data <= 39'(random_next());
    end
  endfunction

  // report completion
  function automatic void complete_report();
    int m;
    logic [7:0] codes;
    sample_t tone_samples [4];
    request_u_t u;
    matrix_t result;
    longint from;
    int index;
    bit present;
    held_version_t entry;
    report_complete_edge.push_back(cycle);
    report_blocked_edge.push_back(last_blocked_edge);
    reports_completed++;
    m = int'(fill_setup[0]);
    codes = fill_setup[15:8];
    from = track_shadow ? cycle + UPDATE_EARLIEST : NEVER;
    for (int t = 0; t < 512; t++) begin
      for (int k = 0; k < 4; k++)
        tone_samples[k] = fill[4 * t + k];
      present = correction(tone_samples, step_shadow, u);
      report_u[m][t] = u;
      report_codes[m][t] = codes;
      report_version[m][t] = -1;
      if (present) begin
        if (update(latest(m, t), u, codes, result)) begin
          expected_dropped++;
        end else begin
          index = add_version(m, t, result, from);
          report_version[m][t] = index;
          expected_written++;
          if (from == NEVER) begin
            entry.m = m;
            entry.t = t;
            entry.index = index;
            held.push_back(entry);
          end
        end
      end
    end
  endfunction

  // held reports
  function automatic void release_held(longint from);
    foreach (held[i])
      visible[held[i].m][held[i].t][held[i].index] = from + UPDATE_EARLIEST;
    held.delete();
  endfunction

  // register port
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    bit after_core_reset;
    bit in_register_reset;
  } reg_request_t;

  typedef enum int {
    HOST_IDLE,
    HOST_WAIT_ACK,
    HOST_WAIT_RELEASE
  } host_state_t;

  reg_request_t reg_queue [$];
  reg_request_t reg_current;
  host_state_t host_state = HOST_IDLE;
  int reg_issued = 0;
  int reg_completed = 0;
  logic [31:0] reg_results [$];
  bit reg_aborted [$];
  longint reg_ack_cycle [$];
  int reg_wait = 0;
  int reg_timeout = 6000;
  bit abort_on_register_reset = 0;
  int reg_reset_edges = 0;
  int core_reset_reg_edges = 0;
  longint reg_cycle = 0;
  bit reg_reset_fell = 0;
  bit reg_reset_now = 0;
  bit reg_port_started = 0;
  bit ack_low_due = 0;
  bit host_direct = 0;

  // As in the core domain, a pulse between two edges counts as one edge in reset. reg_ack must be low after
  // every edge in reset, which the next edge sees. The check starts once the first reset has ended, since
  // a random start gives the first edges no defined reg_ack.
  always @(negedge rst_reg_n)
    reg_reset_fell = 1;

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (ack_low_due && reg_ack)
      fail("reg_ack 1 after a clk_reg edge in register reset, expected 0");
    reg_reset_now = !rst_reg_n || reg_reset_fell;
    reg_reset_fell = 0;
    if (!reg_reset_now)
      reg_port_started = 1;
    ack_low_due = reg_reset_now && reg_port_started;
    if (reg_reset_now)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (!rst_core_n)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    // the sequence drives the port itself while host_direct is set
    if (!host_direct) begin
      case (host_state)
        HOST_IDLE: begin
          if (reg_ack && reg_reset_edges == 0)
            fail("reg_ack 1 with no request outstanding");
          host_start();
        end
        HOST_WAIT_ACK: begin
          reg_wait++;
          if (reg_reset_edges > 0 && abort_on_register_reset) begin
            reg_req <= 1'b0;
            host_finish(1'b1, 'x);
          end else if (reg_ack && reg_reset_edges == 0) begin
            if (reg_current.addr < ADDR_PORT_STATUS && core_reset_reg_edges >= 4)
              fail($sformatf("reg_ack for address %h while the core is in reset", reg_current.addr));
            reg_req <= 1'b0;
            reg_results.push_back(reg_rdata);
            reg_ack_cycle.push_back(cycle);
            host_state = HOST_WAIT_RELEASE;
            reg_wait = 0;
          end else if (reg_wait > reg_timeout) begin
            fail($sformatf("no reg_ack for %s of address %h after %0d register cycles",
                           reg_current.write ? "a write" : "a read", reg_current.addr, reg_wait));
            reg_req <= 1'b0;
            host_finish(1'b1, 'x);
          end
        end
        HOST_WAIT_RELEASE: begin
          reg_wait++;
          if (reg_reset_edges > 0) begin
            host_state = HOST_IDLE;
            reg_aborted.push_back(1'b0);
            reg_completed++;
          end else if (!reg_ack) begin
            host_state = HOST_IDLE;
            reg_aborted.push_back(1'b0);
            reg_completed++;
            host_start();
          end else if (reg_wait > 100) begin
            fail($sformatf("reg_ack still 1 %0d register cycles after reg_req fell", reg_wait));
            host_state = HOST_IDLE;
            reg_aborted.push_back(1'b0);
            reg_completed++;
          end
        end
        default: host_state = HOST_IDLE;
      endcase
    end
  end

  // random address between accesses
  function automatic void host_start();
    if (reg_queue.size() == 0 || (!rst_reg_n && !reg_queue[0].in_register_reset)
        || (!rst_core_n && reg_queue[0].after_core_reset)) begin
      reg_write <= random_below(2) == 1;
      reg_addr <= 16'(random_next());
      reg_wdata <= 32'(random_next());
      return;
    end
    reg_current = reg_queue.pop_front();
    reg_req <= 1'b1;
    reg_write <= reg_current.write;
    reg_addr <= reg_current.addr;
    reg_wdata <= reg_current.data;
    host_state = HOST_WAIT_ACK;
    reg_wait = 0;
  endfunction

  function automatic void host_finish(bit aborted, logic [31:0] data);
    reg_results.push_back(data);
    reg_ack_cycle.push_back(cycle);
    reg_aborted.push_back(aborted);
    reg_completed++;
    host_state = HOST_IDLE;
  endfunction

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int d = 0; d < 2; d++) begin
      in_valid[d] = 1'b0;
      in_first[d] = 1'b0;
      in_data[d] = '0;
      in_gap_percent[d] = 0;
      out_ready[d] = 1'b1;
      out_ready_percent[d] = 100;
      out_stall_left[d] = 0;
      synced[d] = 0;
      tone_count[d] = 0;
      stalled[d] = 0;
      stalled_first[d] = 1'b0;
      stalled_data[d] = '0;
      transfer_edge[d] = -1;
      tone_511_edge[d] = -1;
      late_offer_edge[d] = -1;
      presented[d] = '{default: '0};
      offered_throughout[d] = 0;
      valid_before[d] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++)
      lane_last[lane] = -100;
    sample_valid = 1'b0;
    sample_first = 1'b0;
    sample_data = '0;
    presented_sample = '{default: '0};
    fill_setup = '0;
    reset_history();
  end

  // sequence tasks
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic access_register(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata,
                            output bit aborted, input bit after_core_reset = 0, input bit in_register_reset = 0);
    reg_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.after_core_reset = after_core_reset;
    request.in_register_reset = in_register_reset;
    ticket = reg_issued;
    reg_issued++;
    reg_queue.push_back(request);
    while (reg_completed <= ticket)
      @(posedge clk_reg);
    rdata = reg_results[ticket];
    aborted = reg_aborted[ticket];
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    bit aborted;
    access_register(0, addr, '0, data, aborted);
    if (aborted)
      fail($sformatf("read of address %h did not complete", addr));
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    access_register(1, addr, data, unused, aborted);
    if (aborted)
      fail($sformatf("write of address %h did not complete", addr));
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: reg_rdata %h from address %h, expected %h under mask %h", what, data, addr, value, mask));
  endtask

  // direct register port
  task automatic direct_start(bit write, logic [15:0] addr, logic [31:0] data);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic direct_finish(output logic [31:0] data, output bit acknowledged);
    acknowledged = 0;
    data = 'x;
    for (int wait_cycles = 0; wait_cycles < 400 && !acknowledged; wait_cycles++) begin
      @(posedge clk_reg);
      if (reg_ack) begin
        acknowledged = 1;
        data = reg_rdata;
      end
    end
    reg_req <= 1'b0;
    for (int wait_cycles = 0; reg_ack; wait_cycles++) begin
      if (wait_cycles == 100) begin
        fail("reg_ack still 1 100 register cycles after reg_req fell");
        break;
      end
      @(posedge clk_reg);
    end
  endtask

  task automatic write_step(logic [15:0] value);
    write_register(ADDR_STEP, {16'b0, value});
    step_shadow = value;
  endtask

  task automatic write_setup(bit matrix, logic [7:0] codes);
    write_register(ADDR_REPORT_SETUP, {16'b0, codes, 7'b0, matrix});
    setup_shadow = {codes, 7'b0, matrix};
  endtask

  task automatic write_control(bit enable);
    if (enable) begin
      track_shadow = 1;
      release_held(cycle);
      write_register(ADDR_CONTROL, 32'd1);
    end else begin
      write_register(ADDR_CONTROL, 32'd0);
      track_shadow = 0;
    end
  endtask

  task automatic select_tone(int tone, bit matrix);
    write_register(ADDR_COEF_SELECT, {19'b0, matrix, 3'b0, 9'(tone)});
  endtask

  task automatic write_staging(matrix_t value);
    for (int word = 0; word < 16; word++)
      write_register(ADDR_COEF_DATA + 16'(word), value[32 * word +: 32]);
  endtask

  task automatic read_staging(output matrix_t value);
    logic [31:0] data;
    for (int word = 0; word < 16; word++) begin
      read_register(ADDR_COEF_DATA + 16'(word), data);
      value[32 * word +: 32] = data;
    end
  endtask

  task automatic commit(int tone, bit matrix);
    longint from;
    select_tone(tone, matrix);
    from = cycle;
    write_register(ADDR_COEF_COMMAND, 32'd2);
    void'(add_version(int'(matrix), tone, staged[tone % 4], from));
  endtask

  task automatic load(int tone, bit matrix, output matrix_t value);
    select_tone(tone, matrix);
    write_register(ADDR_COEF_COMMAND, 32'd1);
    read_staging(value);
    staged[tone % 4] = value;
  endtask

  task automatic stage(int tone, bit matrix, matrix_t value);
    select_tone(tone, matrix);
    write_staging(value);
    staged[tone % 4] = value;
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_cycles(16);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_initialized(1);
  endtask

  task automatic wait_initialized(bit from_reset = 0);
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      read_register(ADDR_STATUS, status);
      if (poll == 0 && from_reset && status[0] !== 1'b1)
        fail($sformatf("STATUS %h in the first read after reset, expected initializing", status));
      if (status[0] === 1'b0)
        return;
    end
    fail("STATUS initializing still 1 after 60 reads");
  endtask

  // core reset model
  function automatic void core_reset_model();
    reset_history();
    expected.delete();
    contended_in_flight = 0;
    expected_written = 0;
    expected_dropped = 0;
    held.delete();
    fill_active = 0;
    track_shadow = 0;
    step_shadow = '0;
    setup_shadow = '0;
    for (int d = 0; d < 2; d++)
      synced[d] = 0;
  endfunction

  task automatic assert_core_reset();
    @(negedge clk_core);
    #(period_ns * 0.2 * 1ns);
    rst_core_n = 1'b0;
    core_cycles(3);
    core_reset_model();
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // a pulse that falls after a rising edge of clk_core and rises before the next one
  task automatic pulse_core_reset(int delay_ps, int width_ps);
    @(posedge clk_core);
    #(delay_ps * 1ps);
    rst_core_n = 1'b0;
    #(width_ps * 1ps);
    rst_core_n = 1'b1;
  endtask

  // stimulus
  function automatic void push_symbol(int d, int first_tone, int count, longint not_before = 0);
    vector_item_t item;
    for (int i = 0; i < count; i++) begin
      item.first = (first_tone + i) % 512 == 0;
      item.data = random_vector();
      item.not_before = not_before;
      item.require_latest = 0;
      item.at_tone_511 = 0;
      items[d].push_back(item);
    end
  endfunction

  // a symbol whose tone 0 is first offered in the cycle that ends with the other direction's tone 511
  function automatic void push_symbol_at_tone_511(int d, int count);
    vector_item_t item;
    for (int i = 0; i < count; i++) begin
      item.first = i == 0;
      item.data = random_vector();
      item.not_before = 0;
      item.require_latest = 0;
      item.at_tone_511 = i == 0;
      items[d].push_back(item);
    end
  endfunction

  // rounding edges
  // A vector is built so that one part of one output row sums to within eight units of the point where its
  // 14-bit rounding turns, by solving for one sample part modulo 2^14. Any error in a coefficient or product
  // of that row then shows in the output about half of the time. A matrix with only even coefficients
  // cannot reach that point and gets a random vector.
  function automatic longint row_sum(matrix_t matrix, vector_t vector, int r, bit imaginary);
    longint sum;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      if (imaginary)
        sum += coef_re(matrix, r, k) * sample_im(vector, k) + coef_im(matrix, r, k) * sample_re(vector, k);
      else
        sum += coef_re(matrix, r, k) * sample_re(vector, k) - coef_im(matrix, r, k) * sample_im(vector, k);
    end
    return sum;
  endfunction

  function automatic vector_t edge_vector(matrix_t matrix);
    vector_t vector;
    int r;
    int k;
    bit imaginary;
    bit solve_im;
    longint multiplier;
    longint inverse;
    longint target;
    longint value;
    longint sum;
    for (int attempt = 0; attempt < 64; attempt++) begin
      vector = random_vector();
      r = random_below(4);
      k = random_below(4);
      imaginary = random_below(2) == 1;
      solve_im = random_below(2) == 1;
      if (imaginary)
        multiplier = solve_im ? coef_re(matrix, r, k) : coef_im(matrix, r, k);
      else
        multiplier = solve_im ? -coef_im(matrix, r, k) : coef_re(matrix, r, k);
      if (multiplier[0] == 1'b0)
        continue;
      if (solve_im)
        vector[24 * k + 12 +: 12] = '0;
      else
        vector[24 * k +: 12] = '0;
      inverse = multiplier;
      for (int iteration = 0; iteration < 4; iteration++)
        inverse = (inverse * (2 - multiplier * inverse)) & 16383;
      target = 8192 + random_range(-8, 7);
      value = ((target - row_sum(matrix, vector, r, imaginary)) * inverse) & 16383;
      if (value >= 8192)
        value -= 16384;
      if (value < -2048 || value > 2047)
        continue;
      if (solve_im)
        vector[24 * k + 12 +: 12] = value[11:0];
      else
        vector[24 * k +: 12] = value[11:0];
      sum = row_sum(matrix, vector, r, imaginary);
      if ((sum & 16383) != target) begin
        fail($sformatf("edge vector for row %0d missed its target: sum %0d, target %0d", r, sum, target));
        break;
      end
      if (sum >= -33546240 && sum < 33546240)
        return vector;
    end
    return random_vector();
  endfunction

  function automatic void push_edge_symbol(int d);
    vector_item_t item;
    for (int t = 0; t < 512; t++) begin
      item.first = t == 0;
      item.data = edge_vector(latest(d, t));
      item.not_before = 0;
      item.require_latest = 0;
      item.at_tone_511 = 0;
      items[d].push_back(item);
    end
  endfunction

  sample_t report_samples [REPORT_SAMPLES];
  bit tone_flag [512];

  function automatic void flag_all();
    for (int t = 0; t < 512; t++)
      tone_flag[t] = 1;
  endfunction

  function automatic void flag_none();
    for (int t = 0; t < 512; t++)
      tone_flag[t] = 0;
  endfunction

  function automatic void flag_random(int count);
    int t;
    flag_none();
    while (count > 0) begin
      t = random_below(512);
      if (!tone_flag[t]) begin
        tone_flag[t] = 1;
        count--;
      end
    end
  endfunction

  // report samples
  function automatic void make_report(int magnitude, int low_exponent, int high_exponent);
    int forced;
    bit flag;
    int exponent;
    longint re;
    longint im;
    for (int t = 0; t < 512; t++) begin
      forced = random_below(4);
      for (int k = 0; k < 4; k++) begin
        flag = tone_flag[t] && (k == forced || random_below(4) != 0);
        exponent = (random_below(16) == 0) ? random_range(14, 63) : random_range(low_exponent, high_exponent);
        re = random_range(-magnitude, magnitude);
        im = random_range(-magnitude, magnitude);
        report_samples[4 * t + k] = {flag, 6'(exponent), im[15:0], re[15:0]};
      end
    end
  endfunction

  function automatic void push_report(longint not_before = 0, int spacing = 0, int from = 0, int count = REPORT_SAMPLES);
    sample_item_t item;
    for (int i = from; i < from + count; i++) begin
      item.first = i == 0;
      item.data = report_samples[i];
      item.not_before = not_before + longint'(spacing) * i;
      samples.push_back(item);
    end
  endfunction

  function automatic void push_stale_samples(int count);
    sample_item_t item;
    for (int i = 0; i < count; i++) begin
      item.first = 0;
      item.data = 39'(random_next());
      item.data[38] = 1'b1;
      item.not_before = 0;
      samples.push_back(item);
    end
  endfunction

  function automatic logic [7:0] random_codes();
    return 8'(random_next()) | 8'h01;
  endfunction

  // waiting
  task automatic wait_reports_started(int count);
    int waited;
    waited = 0;
    while (reports_started < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("report %0d not started, err_first not accepted", count));
        return;
      end
    end
  endtask

  task automatic wait_reports_completed(int count);
    int waited;
    waited = 0;
    while (reports_completed < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("report %0d not complete, %0d samples accepted", count, samples_accepted));
        return;
      end
    end
  endtask

  task automatic wait_inputs_sent(int d);
    int waited;
    waited = 0;
    while (items[d].size() > 0 || in_valid[d]) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("%s input stuck with %0d vectors left", port_name(d), items[d].size()));
        return;
      end
    end
  endtask

  task automatic wait_vectors_done();
    int waited;
    waited = 0;
    while (items[0].size() > 0 || items[1].size() > 0 || in_valid[0] || in_valid[1] || expected.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("vectors stuck: %0d and %0d to send, %0d outstanding", items[0].size(), items[1].size(),
                       expected.size()));
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic wait_updates();
    logic [31:0] count;
    for (int poll = 0; poll < 150; poll++) begin
      read_register(ADDR_UPDATE_COUNT, count);
      if (count == 32'(expected_written))
        break;
      if (count > 32'(expected_written)) begin
        fail($sformatf("UPDATE_COUNT %0d, expected %0d", count, expected_written));
        break;
      end
      if (poll == 149)
        fail($sformatf("UPDATE_COUNT %0d after 150 reads, expected %0d", count, expected_written));
    end
    expect_register(ADDR_DROP_COUNT, '1, 32'(expected_dropped), "DROP_COUNT");
  endtask

  // final check
  task automatic final_check();
    wait_updates();
    strict_all();
    push_symbol(0, 0, 512);
    push_symbol(1, 0, 512);
    push_edge_symbol(0);
    push_edge_symbol(1);
    wait_vectors_done();
  endtask

  // model cross-check
  logic [703:0] precode_cases [64];
  logic [1163:0] update_cases [64];
  logic [83:0] reciprocal_cases [64];
  logic [307:0] correction_cases [64];

  task automatic check_model();
    vector_t result;
    matrix_t matrix;
    bit dropped;
    longint q_re;
    longint q_im;
    bit singular;
    sample_t tone_samples [4];
    request_u_t u;
    bit present;
    int mismatches;
    mismatches = 0;
    $readmemh("tests/cases/precode.hex", precode_cases);
    $readmemh("tests/cases/update.hex", update_cases);
    $readmemh("tests/cases/reciprocal.hex", reciprocal_cases);
    $readmemh("tests/cases/correction.hex", correction_cases);
    if (precode_cases[63] === '0 || update_cases[63] === '0 || reciprocal_cases[63] === '0 || correction_cases[63] === '0
        || $isunknown({precode_cases[63], update_cases[63], reciprocal_cases[63], correction_cases[63]}))
      fail("tests/cases holds fewer than 64 cases of each kind");
    for (int i = 0; i < 64; i++) begin
      result = precode(precode_cases[i][511:0], precode_cases[i][607:512]);
      if (result !== precode_cases[i][703:608])
        mismatches++;
      dropped = update(update_cases[i][511:0], update_cases[i][639:512], update_cases[i][647:640], matrix);
      if (dropped !== update_cases[i][1160] || matrix !== update_cases[i][1159:648])
        mismatches++;
      singular = reciprocal(longint'($signed(reciprocal_cases[i][17:0])), longint'($signed(reciprocal_cases[i][37:20])), q_re, q_im);
      if (singular !== reciprocal_cases[i][80] || q_re[17:0] !== reciprocal_cases[i][57:40]
          || q_im[17:0] !== reciprocal_cases[i][77:60])
        mismatches++;
      for (int k = 0; k < 4; k++)
        tone_samples[k] = correction_cases[i][40 * k +: 39];
      present = correction(tone_samples, correction_cases[i][175:160], u);
      if (present !== correction_cases[i][304] || u !== correction_cases[i][303:176])
        mismatches++;
    end
    if (mismatches > 0)
      fail($sformatf("the bench's arithmetic model disagrees with tests/cases in %0d cases", mismatches));
  endtask

  // staging shadows
  matrix_t staged [4];

  function automatic matrix_t random_matrix(int spread, bit extreme);
    matrix_t value;
    longint re;
    longint im;
    value = identity();
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        re = (r == k) ? ONE : 0;
        re += random_range(-spread, spread);
        im = random_range(-spread, spread);
        if (extreme && random_below(3) == 0)
          re = (random_below(2) == 0) ? -32768 : 32767;
        value = set_coef(value, r, k, saturate(re, 16), saturate(im, 16));
      end
    end
    return value;
  endfunction

  // err_ready period
  function automatic int pattern_period(int from, int to);
    bit repeats;
    if (to > blocked_history.size())
      to = blocked_history.size();
    for (int shift = 4; shift <= 64; shift++) begin
      repeats = to - from > 4 * shift;
      for (int t = from; t + shift < to && repeats; t++) begin
        if (blocked_history[t] != blocked_history[t + shift])
          repeats = 0;
      end
      if (repeats)
        return shift;
    end
    return 0;
  endfunction

  // full load
  // The update interval is measured on the error port. Two complete reports wait while tracking is off, and
  // a third is offered behind them. Its samples are taken from T1, the first cycle after the last tone of the
  // first report has been read, since only then is that half of the buffer free. While the second report
  // is read, reads take every buffer cycle that they need and err_ready falls in those cycles, so the last
  // cycle with err_valid high and err_ready low marks T2, the last read of the second report. Between T1
  // and T2 lane 3 takes the requests of tones 511 of both reports and the 127 in between, back to back,
  // so T2 - T1 is 128 of its update intervals, give or take the cycle or two by which each edge lags its
  // read. The reads follow the lane starts, so in that window the err_ready pattern repeats exactly with
  // the period of the update schedule. The interval is that period over the number of updates it holds,
  // which T2 - T1 decides. UPDATE_COUNT read twice in the window gives a coarse figure over all four lanes,
  // which must agree within 5 percent.
  task automatic test_workload();
    logic [31:0] count_first;
    logic [31:0] count_second;
    longint read_first;
    longint read_second;
    longint t1;
    longint t2;
    real interval;
    real span;
    int period;
    real coarse = 0.0;
    real tone_interval;
    start_up();
    record_accesses = 1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    write_step(16'd8192);
    write_setup(0, 8'b10_01_11_01);
    write_control(0);
    flag_all();
    make_report(16000, 0, 2);
    push_report();
    wait_reports_started(1);
    write_setup(1, 8'b01_11_00_11);
    make_report(16000, 0, 2);
    push_report();
    wait_reports_started(2);
    write_setup(0, 8'b11_11_10_01);
    make_report(16000, 0, 2);
    push_report();
    wait_reports_completed(2);
    core_cycles(100);
    if (reports_started != 2)
      fail($sformatf("err_first of a third report transferred at cycle %0d, after the second report was complete at cycle %0d, while both wait with tracking off",
                     report_first_edge[2], report_complete_edge[1]));
    expect_register(ADDR_STATUS, 32'h10, 32'h10, "STATUS report_pending with two reports waiting");
    expect_register(ADDR_UPDATE_COUNT, '1, 32'd0, "UPDATE_COUNT with tracking off");
    write_control(1);
    core_cycles(150);
    measure_burst = 1;
    push_symbol(0, 0, 512);
    wait_inputs_sent(0);
    measure_burst = 0;
    wait_reports_started(3);
    while (release_edge <= report_complete_edge[1])
      @(posedge clk_core);
    t1 = release_edge;
    record_blocking = 1;
    read_register(ADDR_UPDATE_COUNT, count_first);
    read_first = reg_ack_cycle[reg_ack_cycle.size() - 1];
    core_cycles(900);
    read_register(ADDR_UPDATE_COUNT, count_second);
    read_second = reg_ack_cycle[reg_ack_cycle.size() - 1];
    wait_reports_completed(3);
    record_blocking = 0;
    t2 = report_blocked_edge[2] + 1;
    push_symbol(1, 0, 512);
    push_symbol(0, 0, 512);
    final_check();
    span = real'(t2 - t1) / 128.0;
    if (t2 - t1 < 256)
      fail($sformatf("err_ready never fell while the second report was read (T1 %0d, T2 %0d)", t1, t2));
    period = pattern_period(100, int'(t2 - t1) - 100);
    if (period == 0) begin
      fail("err_ready shows no steady period while the second report is read");
      interval = span;
    end else begin
      interval = real'(period) / real'(int'(real'(period) / span + 0.5));
    end
    if (interval > span * 1.01 || interval < span * 0.99)
      fail($sformatf("update interval %0.3f from the period of err_ready, %0.3f from T2 - T1", interval, span));
    if (count_second <= count_first) begin
      fail($sformatf("UPDATE_COUNT did not advance while reports drained (%0d, %0d)", count_first, count_second));
    end else begin
      coarse = 4.0 * real'(read_second - read_first) / real'(count_second - count_first);
      if (coarse > interval * 1.05 || coarse < interval * 0.95)
        fail($sformatf("update interval %0.2f from err_ready, %0.2f from UPDATE_COUNT", interval, coarse));
    end
    tone_interval = burst_count > 1 ? real'(burst_last_edge - burst_first_edge) / real'(burst_count - 1) : 0.0;
    if (burst_count != 512)
      fail($sformatf("%0d vectors of the burst counted, expected 512", burst_count));
    $display("update interval from a period of %0d cycles, T2 - T1 %0d cycles, UPDATE_COUNT %0.2f", period, t2 - t1,
             coarse);
    if (tone_interval > 4.0 / MAC_CELLS)
      fail($sformatf("one tone-vector every %0.3f cycles over a burst, expected %0d", tone_interval, 4 / MAC_CELLS));
    if (interval > 48.0 / MAC_CELLS + 0.001)
      fail($sformatf("one update every %0.3f cycles in a lane, expected %0d", interval, 48 / MAC_CELLS));
    $display("FIGURE tone_interval_cycles %0.3f", tone_interval);
    $display("FIGURE update_interval_cycles %0.3f", interval);
    $display("FIGURE mac_cells %0d", MAC_CELLS);
    $display("FIGURE vector_latency_cycles %0d", latency_max);
    $display("FIGURE window_end_ns %0.1f", $realtime);
  endtask

  // steady showtime
  // One symbol of 23,400 cycles holds one burst and 128 updates, while the next report arrives at the pace
  // of the backchannel.
  task automatic test_showtime();
    longint start;
    start_up();
    record_accesses = 1;
    write_step(16'd8192);
    write_setup(0, random_codes());
    write_control(1);
    flag_random(128);
    make_report(16000, 0, 2);
    push_report();
    wait_reports_completed(1);
    start = cycle;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    write_setup(1, random_codes());
    flag_random(128);
    make_report(16000, 0, 2);
    push_report(start + 200, 11);
    push_symbol(0, 0, 512, start + 3000);
    while (cycle < start + 23400)
      core_cycles(100);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    wait_reports_completed(2);
    final_check();
  endtask

  // idle
  task automatic test_idle();
    longint bank_before;
    longint buffer_before;
    longint clocks_before [16];
    start_up();
    write_control(0);
    core_cycles(50);
    bank_before = bank_enables;
    buffer_before = buffer_enables;
    clocks_before = bank_clocks;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    core_cycles(4000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (bank_enables != bank_before || buffer_enables != buffer_before)
      fail($sformatf("%0d coefficient bank and %0d error buffer enables while idle, expected none",
                     bank_enables - bank_before, buffer_enables - buffer_before));
    check_lane_clocks_stopped(clocks_before, "while idle");
    expect_register(ADDR_STATUS, 32'h1f, 32'h00, "STATUS while idle");
    expect_register(ADDR_UPDATE_COUNT, '1, 32'd0, "UPDATE_COUNT while idle");
    expect_register(ADDR_DROP_COUNT, '1, 32'd0, "DROP_COUNT while idle");
    if (vectors_delivered != 0 || samples_accepted != 0)
      fail("traffic seen while idle");

    // macro enables per burst
    bank_before = bank_enables;
    buffer_before = buffer_enables;
    clocks_before = bank_clocks;
    push_symbol(0, 0, 512);
    wait_vectors_done();
    core_cycles(50);
    if (bank_enables - bank_before != 4 * 512 || buffer_enables != buffer_before)
      fail($sformatf("%0d coefficient bank and %0d error buffer enables for one burst, expected %0d and none",
                     bank_enables - bank_before, buffer_enables - buffer_before, 4 * 512));
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_clocks[bank] - clocks_before[bank] < 128)
        fail($sformatf("bank model %0d saw %0d clock edges over a burst, fewer than its lane's 128 vector reads", bank,
                       bank_clocks[bank] - clocks_before[bank]));
    end

    // gates closed again after the burst
    clocks_before = bank_clocks;
    core_cycles(200);
    check_lane_clocks_stopped(clocks_before, "after a burst");
  endtask

  // A lane with no work must have its clock gate closed, which the banks see as a clock pin that stays still.
  function automatic void check_lane_clocks_stopped(longint clocks_before [16], string when);
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_clocks[bank] != clocks_before[bank])
        fail($sformatf("bank model %0d saw %0d clock edges %s, expected none with its lane's gate closed", bank,
                       bank_clocks[bank] - clocks_before[bank], when));
    end
  endfunction

  // Core reset while a read of STEP returns. The pulse falls 23 to 33 ns after reg_req rises at a falling
  // edge of clk_reg, which spans the time from the core side's acknowledge to the load of reg_rdata. The
  // read must complete with the value from before the reset or the one after it.
  task automatic read_across_core_reset();
    logic [31:0] data;
    bit acknowledged;
    int delay_ps;
    for (int offset = 0; offset <= 40; offset++) begin
      delay_ps = 23000 + 250 * offset;
      write_step(16'h1234);
      host_direct = 1;
      @(negedge clk_reg);
      direct_start(0, ADDR_STEP, '0);
      #(delay_ps * 1ps);
      rst_core_n = 1'b0;
      #1.2ns;
      rst_core_n = 1'b1;
      direct_finish(data, acknowledged);
      host_direct = 0;
      core_reset_model();
      if (!acknowledged)
        fail($sformatf("no reg_ack for a read of STEP with a core reset %0d ps after reg_req rose", delay_ps));
      else if (data !== 32'h0000_1234 && data !== 32'h0)
        fail($sformatf("read of STEP with a core reset %0d ps after reg_req rose gave %h, expected 00001234 or 00000000",
                       delay_ps, data));
    end
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after reads cut by core resets");
  endtask

  // core reset alone
  task automatic test_core_reset();
    longint accepted_before;
    logic [31:0] id_read;
    logic [31:0] count_read;
    bit aborted;
    longint base;
    int target;
    matrix_t rotation;
    start_up();
    write_step(16'd8192);
    write_setup(0, random_codes());
    write_control(1);
    flag_random(256);
    make_report(16000, 0, 2);
    target = reports_completed + 1;
    push_report();
    wait_reports_completed(target);
    core_cycles(60);
    base = vectors_accepted;
    for (int symbol = 0; symbol < 6; symbol++)
      push_symbol(0, 0, 512);
    make_report(16000, 0, 2);
    accepted_before = samples_accepted;
    push_report();
    while (vectors_accepted < base + 1225 || samples_accepted < accepted_before + 1000)
      @(posedge clk_core);

    // the rest of the interrupted report and more samples without err_first are dropped
    push_stale_samples(1100);
    fork
      access_register(0, ADDR_ID, '0, id_read, aborted);
    join_none
    reg_cycles(1);
    assert_core_reset();
    core_cycles(40);
    release_core_reset();
    while (reg_completed < reg_issued)
      @(posedge clk_reg);
    if (id_read !== ID_VALUE)
      fail($sformatf("ID read across a core reset gave %h, expected %h", id_read, ID_VALUE));
    expect_register(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after core reset");
    expect_register(ADDR_STEP, 32'hffff, 32'h0, "STEP after core reset");
    wait_initialized();
    while (samples.size() > 0 || sample_valid)
      @(posedge clk_core);
    write_step(16'd8192);
    write_setup(1, random_codes());
    write_control(1);
    flag_all();
    make_report(16000, 0, 2);
    target = reports_completed + 1;
    push_report();
    wait_reports_completed(target);
    push_symbol(1, 0, 512);
    wait_vectors_done();
    final_check();

    // accesses during and after reset
    assert_core_reset();
    reg_cycles(5);
    expect_register(ADDR_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS core in reset");
    push_symbol(1, 0, 512);
    fork
      access_register(0, ADDR_UPDATE_COUNT, '0, count_read, aborted, 1);
    join_none
    core_cycles(30);
    release_core_reset();
    while (reg_completed < reg_issued)
      @(posedge clk_reg);
    if (count_read !== 32'd0)
      fail($sformatf("UPDATE_COUNT read in the first cycle after a core reset gave %h, expected 0", count_read));
    expect_register(ADDR_PORT_STATUS, 32'h1, 32'h0, "PORT_STATUS after core reset");
    wait_vectors_done();

    // write during reset
    assert_core_reset();
    core_cycles(20);
    fork
      write_register(ADDR_STEP, 32'h0000_1234);
    join_none
    reg_cycles(6);
    release_core_reset();
    while (reg_completed < reg_issued)
      @(posedge clk_reg);
    step_shadow = 16'h1234;
    expect_register(ADDR_STEP, 32'hffff, 32'h1234, "STEP written during a core reset");
    expect_register(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after a core reset");
    wait_initialized();
    write_setup(0, random_codes());
    write_control(1);
    flag_random(64);
    make_report(30000, 0, 1);
    target = reports_completed + 1;
    push_report();
    wait_reports_completed(target);
    final_check();

    // Pulses between two edges of clk_core. Tone 0 holds a rotation, and a _first vector is offered from the
    // release on. It must wait for the identity write and come back multiplied by identity.
    rotation = '0;
    for (int r = 0; r < 4; r++)
      rotation = set_coef(rotation, r, (r + 1) % 4, ONE, 0);
    stage(0, 0, rotation);
    for (int trial = 0; trial < 4; trial++) begin
      commit(0, 1'(trial % 2));
      pulse_core_reset(20 + 33 * trial, (trial == 1) ? 700 : 5 + 150 * trial);
      push_symbol(trial % 2, 0, 1);
      core_cycles(3);
      core_reset_model();
      wait_vectors_done();
      wait_initialized();
    end

    // results in flight, with no vector offered from a few cycles before the pulse
    for (int trial = 0; trial < 3; trial++) begin
      push_symbol(0, 0, 48);
      wait_inputs_sent(0);
      core_cycles(2 + trial);
      pulse_core_reset(40 + 40 * trial, 5 + 340 * trial);
      core_cycles(3);
      core_reset_model();
      core_cycles(30);
      wait_initialized();
    end

    // reports cut at a different cycle each time, after which no update may be counted
    for (int trial = 0; trial < 8; trial++) begin
      write_step(16'd8192);
      write_setup(0, random_codes());
      write_control(1);
      flag_all();
      make_report(16000, 0, 2);
      target = reports_completed + 1;
      push_report();
      wait_reports_completed(target);
      core_cycles(150 + trial);
      pulse_core_reset(20 + 13 * trial, 5 + 90 * trial);
      core_cycles(3);
      core_reset_model();
      wait_initialized();
      expect_register(ADDR_UPDATE_COUNT, '1, 32'd0, "UPDATE_COUNT after a reset pulse in a report");
      expect_register(ADDR_DROP_COUNT, '1, 32'd0, "DROP_COUNT after a reset pulse in a report");
    end

    read_across_core_reset();
    final_check();
  endtask

  // Register reset while the acknowledge of a read of STEP crosses back. The reset falls before edge n + 1,
  // where n is the given number of edges after reg_req rose, and the host drops its request with it. A short
  // pulse rises again before that edge (mode 0 and 1), and a long reset is released at a falling edge
  // three edges later (mode 2). In modes 0 and 2 a read of ID follows at once, and in mode 1 after six
  // edges with no request. That read must get its own acknowledge and the ID.
  task automatic reg_reset_across_ack(int edges, int before_ps, int width_ps, int mode);
    logic [31:0] data;
    bit acknowledged;
    @(posedge clk_reg);
    direct_start(0, ADDR_STEP, '0);
    reg_cycles(edges);
    #((10000 - before_ps) * 1ps);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    if (mode == 2) begin
      reg_cycles(3);
      @(negedge clk_reg);
    end else begin
      #(width_ps * 1ps);
    end
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    if (mode == 1) begin
      reg_cycles(1);
      for (int wait_cycles = 0; wait_cycles < 6; wait_cycles++) begin
        @(posedge clk_reg);
        if (reg_ack)
          fail("reg_ack 1 with reg_req low after a register reset");
      end
    end
    direct_start(0, ADDR_ID, '0);
    direct_finish(data, acknowledged);
    if (!acknowledged || data !== ID_VALUE)
      fail($sformatf("read of ID after a register reset %0d edges into a read of STEP (mode %0d) gave %h, expected %h",
                     edges, mode, data, ID_VALUE));
    reg_cycles(4);
  endtask

  // register reset alone
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] select_value;
    logic [31:0] id_read;
    bit aborted;
    start_up();
    record_accesses = 1;
    write_step(16'd8192);
    write_setup(0, random_codes());
    write_control(1);
    flag_all();
    make_report(16000, 0, 2);
    push_report();
    for (int symbol = 0; symbol < 3; symbol++) begin
      push_symbol(0, 0, 512, cycle + 600 * symbol);
      push_symbol(1, 0, 512, cycle + 600 * symbol + 300);
    end
    select_value = 32'h0000_1055;
    write_register(ADDR_COEF_SELECT, select_value);
    for (int trial = 0; trial < 8; trial++) begin
      abort_on_register_reset = 1;
      fork
        if (trial % 2 == 0)
          access_register(0, ADDR_COEF_SELECT, '0, data, aborted);
        else
          access_register(1, ADDR_COEF_SELECT, {19'b0, 1'(trial / 4), 3'b0, 9'(trial * 37)}, data, aborted);
      join_none
      reg_cycles(trial);
      #(1.7ns * (trial + 1));
      rst_reg_n = 1'b0;
      reg_cycles(3);
      fork
        access_register(0, ADDR_ID, '0, id_read, aborted);
      join_none
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      while (reg_completed < reg_issued)
        @(posedge clk_reg);
      abort_on_register_reset = 0;
      if (id_read !== ID_VALUE)
        fail($sformatf("trial %0d: ID read in the first cycle after a register reset gave %h", trial, id_read));
      read_register(ADDR_COEF_SELECT, data);
      if (trial % 2 == 1 && (data & 32'h11ff) == {19'b0, 1'(trial / 4), 3'b0, 9'(trial * 37)})
        select_value = data;
      if ((data & 32'h11ff) !== (select_value & 32'h11ff))
        fail($sformatf("trial %0d: COEF_SELECT %h after an interrupted access, expected %h", trial, data, select_value));
    end

    // request during reset
    rst_reg_n = 1'b0;
    reg_cycles(2);
    fork
      access_register(0, ADDR_ID, '0, id_read, aborted, 0, 1);
    join_none
    reg_cycles(6);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    while (reg_completed < reg_issued)
      @(posedge clk_reg);
    if (id_read !== ID_VALUE)
      fail($sformatf("ID read raised during a register reset gave %h", id_read));
    wait_reports_completed(1);
    wait_vectors_done();
    final_check();

    // resets while an acknowledge crosses back
    write_step(16'h1234);
    host_direct = 1;
    for (int trial = 0; trial < 18; trial++)
      reg_reset_across_ack(2 + trial % 3, (trial < 9) ? 2500 : 3800, (trial < 9) ? 10 : 1500, (trial / 3) % 3);
    host_direct = 0;
  endtask

  // backpressure
  task automatic test_backpressure();
    start_up();
    record_accesses = 1;
    write_step(16'd8192);
    write_setup(0, random_codes());
    write_control(1);
    out_ready_percent[0] = 70;
    out_ready_percent[1] = 60;
    in_gap_percent[0] = 50;
    in_gap_percent[1] = 50;
    err_gap_percent = 30;
    flag_all();
    make_report(16000, 0, 2);
    push_report();
    for (int symbol = 0; symbol < 2; symbol++) begin
      push_symbol(0, 0, 512);
      push_symbol(1, 0, 512);
    end
    wait_reports_started(1);
    write_setup(1, random_codes());
    make_report(16000, 0, 2);
    push_report();
    wait_reports_completed(2);
    wait_vectors_done();
    push_symbol(0, 0, 512);
    push_symbol(1, 0, 300);
    wait_vectors_done();
    out_ready_percent[0] = 100;
    out_ready_percent[1] = 100;
    in_gap_percent[0] = 0;
    in_gap_percent[1] = 0;
    final_check();
  endtask

  // direction changes
  task automatic test_directions();
    start_up();
    write_step(16'd8192);
    write_setup(0, random_codes());
    write_control(1);
    flag_all();
    make_report(16000, 0, 2);
    push_report();
    wait_reports_started(1);
    write_setup(1, random_codes());
    make_report(16000, 0, 2);
    push_report();
    wait_reports_completed(2);
    wait_updates();
    strict_all();

    // turn after tone 511
    push_symbol(0, 0, 512);
    push_symbol(0, 0, 512);
    push_symbol(1, 0, 512);
    wait_vectors_done();

    // The other input is first offered in the cycle that ends with the edge of tone 511, with more vectors
    // of the served direction behind it, so the next transfer must be the newly waiting vector.
    for (int d = 0; d < 2; d++) begin
      push_symbol(d, 0, 512);
      push_symbol(d, 0, 64);
      push_symbol_at_tone_511(1 - d, 512);
      wait_vectors_done();
      if (late_offer_edge[1 - d] != tone_511_edge[d])
        fail($sformatf("%s tone 0 first offered at cycle %0d, not at the edge of %s tone 511 (cycle %0d)",
                       port_name(1 - d), late_offer_edge[1 - d], port_name(d), tone_511_edge[d]));
    end

    // incomplete symbols
    push_symbol(0, 0, 100);
    wait_inputs_sent(0);
    push_symbol(1, 0, 512);
    wait_inputs_sent(1);
    push_symbol(0, 0, 512);
    wait_vectors_done();
    push_symbol(1, 0, 300);
    wait_inputs_sent(1);
    push_symbol(0, 0, 50);
    wait_inputs_sent(0);
    push_symbol(1, 0, 50);
    wait_inputs_sent(1);
    push_symbol(0, 0, 512);
    wait_vectors_done();

    // short symbols
    for (int count = 1; count <= 7; count++) begin
      push_symbol(0, 0, count);
      push_symbol(0, 0, 9);
    end
    push_symbol(0, 0, 512);
    for (int count = 1; count <= 3; count++) begin
      push_symbol(1, 0, count);
      push_symbol(1, 0, 6);
    end
    push_symbol(1, 0, 512);
    wait_vectors_done();

    // turn while dropping after reset
    assert_core_reset();
    core_cycles(10);
    push_symbol(0, 300, 60);
    release_core_reset();
    wait_inputs_sent(0);
    push_symbol(1, 0, 512);
    wait_inputs_sent(1);
    push_symbol(0, 0, 512);
    wait_vectors_done();
    if (vectors_dropped < 60)
      fail($sformatf("%0d vectors dropped after the reset, expected 60", vectors_dropped));
    wait_initialized();
    final_check();
  endtask

  // commit held by an update across a register reset
  // The reset ends the commit's handshake without an acknowledge. The core side still performs the commit
  // once the update is written, and a COEF_DATA read raised in the first cycle after the release must get
  // its own acknowledge and data, which it can have only after the commit.
  task automatic commit_across_register_reset(int tone, bit matrix);
    matrix_t value;
    logic [31:0] unused;
    logic [31:0] word;
    bit commit_aborted;
    bit read_aborted;
    longint from;
    int stream_left;
    select_tone(tone, matrix);
    value = staged[tone % 4];
    abort_on_register_reset = 1;
    from = cycle;
    fork
      access_register(1, ADDR_COEF_COMMAND, 32'd2, unused, commit_aborted);
    join_none
    reg_cycles(12);
    #2.9ns;
    rst_reg_n = 1'b0;
    void'(add_version(int'(matrix), tone, value, from));
    reg_cycles(3);
    fork
      access_register(0, ADDR_COEF_DATA + 16'd5, '0, word, read_aborted);
    join_none
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    stream_left = items[1].size();
    while (reg_completed < reg_issued)
      @(posedge clk_reg);
    abort_on_register_reset = 0;
    if (!commit_aborted)
      fail($sformatf("commit to tone %0d acknowledged before the register reset, so it was not held by its update",
                     tone));
    if (read_aborted || word !== value[32 * 5 +: 32])
      fail($sformatf("COEF_DATA word 5 read in the first cycle after a register reset gave %h, expected %h", word,
                     value[32 * 5 +: 32]));
    if (stream_left < 100)
      fail($sformatf("%0d vectors of the stream left at the register reset release, so the commit may not have been held across it",
                     stream_left));
  endtask

  // Coefficient access on tone 5 of matrix 1 cut by a core reset that falls before the request reaches the
  // core. The access must complete without effect: it is acknowledged, no staging register or matrix
  // changes, and a read returns 0.
  task automatic coef_access_across_core_reset(bit write, logic [15:0] addr, logic [31:0] data, int delay_ps,
                                               int reset_cycles, output logic [31:0] rdata);
    bit aborted;
    select_tone(5, 1);
    fork
      access_register(write, addr, data, rdata, aborted);
      begin
        @(posedge reg_req);
        #(delay_ps * 1ps);
        rst_core_n = 1'b0;
        core_cycles(reset_cycles);
        core_reset_model();
        release_core_reset();
      end
    join
    if (aborted)
      fail($sformatf("access of address %h with data %h cut by a core reset not acknowledged", addr, data));
  endtask

  // coefficient access at a core reset
  typedef struct {
    bit acknowledged;
    int fall_ps;
    int width_ps;
    bit zero_staged;
    bit tone_staged;
  } cut_access_t;

  // time to the next rising edge of clk_core, 0 at an edge
  function automatic int core_edge_distance();
    longint period;
    longint now;
    period = longint'(low_ps + high_ps);
    now = longint'($realtime * 1000.0);
    return int'((period - (now - longint'(low_ps)) % period) % period);
  endfunction

  // A version that the bench adds only as a suspect is removed again unless a vector has used it.
  function automatic bit suspect_used(int m, int t, int index);
    if (seen[m][t] >= index)
      return 1;
    void'(history[m][t].pop_back());
    void'(visible[m][t].pop_back());
    return 0;
  endfunction

  // A coefficient access of the selected tone is cut by a core reset that falls delay_ps after the clk_reg
  // edge t0, or 60 ps after the first clk_core edge from then on with after_edge. A pulse shorter than a
  // clk_core period that would reach the next edge falls 40 ps after that edge instead, so that it stays
  // between two edges. With no idle cycles the last staging word and the access are driven on falling edges
  // of clk_reg, and the access is raised as soon as that word's reg_ack is low, so t0 is the first edge to
  // sample it, the one after the edge at which reg_ack fell. With idle cycles the bench's host raises the
  // access at t0, and the design samples it at the next edge. After the identity write, lane 0's staging and
  // the selected tone's lane's staging are added as suspect versions of tone 0 of matrix 0 and of the
  // selected tone, and vectors of both tones show whether either was committed.
  task automatic coef_access_at_core_reset(int tone, bit matrix, bit write, logic [15:0] addr, logic [31:0] data,
                                           matrix_t zero_staging, matrix_t tone_staging, int idle_cycles,
                                           int delay_ps, int width_ps, bit after_edge, output cut_access_t outcome);
    reg_request_t request;
    logic [31:0] unused;
    int ticket;
    int waited;
    int distance_ps;
    int zero_index;
    int tone_index;
    realtime t0;
    if (staged[0] !== zero_staging) begin
      select_tone(0, 0);
      write_staging(zero_staging);
      staged[0] = zero_staging;
    end
    select_tone(tone, matrix);
    if (idle_cycles > 0) begin
      if (staged[tone % 4] !== tone_staging)
        write_staging(tone_staging);
      staged[tone % 4] = tone_staging;
      core_cycles(idle_cycles);
      request = '{default: '0};
      request.write = write;
      request.addr = addr;
      request.data = data;
      ticket = reg_issued;
      reg_issued++;
      reg_queue.push_back(request);
      @(posedge reg_req);
      t0 = $realtime;
    end else begin
      for (int word = 0; word < 15; word++)
        write_register(ADDR_COEF_DATA + 16'(word), tone_staging[32 * word +: 32]);
      staged[tone % 4] = tone_staging;

      // last word and the access on falling edges
      host_direct = 1;
      @(negedge clk_reg);
      direct_start(1, ADDR_COEF_DATA + 16'd15, tone_staging[32 * 15 +: 32]);
      waited = 0;
      while (!reg_ack && waited < 400) begin
        @(negedge clk_reg);
        waited++;
      end
      if (!reg_ack)
        fail("no reg_ack for COEF_DATA word 15 after 400 register cycles");
      reg_req <= 1'b0;
      while (reg_ack && waited < 500) begin
        @(negedge clk_reg);
        waited++;
      end
      direct_start(write, addr, data);
      @(posedge clk_reg);
      t0 = $realtime;
    end

    // reset
    #(delay_ps * 1ps);
    if (after_edge) begin
      pulse_core_reset(60, width_ps);
      outcome.fall_ps = int'(($realtime - t0) * 1000.0) - width_ps;
    end else begin
      distance_ps = core_edge_distance();
      if (width_ps < low_ps + high_ps && distance_ps < width_ps + 40)
        #((distance_ps + 40) * 1ps);
      outcome.fall_ps = int'(($realtime - t0) * 1000.0);
      rst_core_n = 1'b0;
      #(width_ps * 1ps);
      rst_core_n = 1'b1;
    end
    outcome.width_ps = width_ps;
    core_cycles(3);
    core_reset_model();
    if (idle_cycles > 0) begin
      while (reg_completed <= ticket)
        @(posedge clk_reg);
      outcome.acknowledged = !reg_aborted[ticket];
    end else begin
      direct_finish(unused, outcome.acknowledged);
      host_direct = 0;
    end
    wait_initialized();

    // suspect versions
    zero_index = add_version(0, 0, zero_staging, cycle);
    tone_index = add_version(int'(matrix), tone, tone_staging, cycle);
    if (matrix == 1'b0) begin
      push_symbol(0, 0, tone + 1);
    end else begin
      push_symbol(0, 0, 1);
      push_symbol(1, 0, tone + 1);
    end
    wait_vectors_done();
    outcome.zero_staged = suspect_used(0, 0, zero_index);
    outcome.tone_staged = suspect_used(int'(matrix), tone, tone_index);
  endtask

  task automatic check_staging(int tone, matrix_t value, string after);
    matrix_t result;
    select_tone(tone, 0);
    read_staging(result);
    staged[tone % 4] = result;
    if (result !== value)
      fail($sformatf("lane %0d staging %h after %s, expected %h", tone % 4, result, after, value));
  endtask

  task automatic judge_cut_access(string access, int tone, bit matrix, matrix_t zero_staging, matrix_t tone_staging,
                                  cut_access_t outcome);
    string cut;
    cut = $sformatf("a %s, cut by a core reset %0d ps after the first clk_reg edge to sample reg_req and low for %0d ps",
                    access, outcome.fall_ps, outcome.width_ps);
    if (!outcome.acknowledged)
      fail($sformatf("no reg_ack for %s", cut));
    if (outcome.tone_staged)
      fail($sformatf("tone %0d matrix %0d precodes with lane %0d's staging after %s, expected identity", tone, matrix,
                     tone % 4, cut));
    if (outcome.zero_staged)
      fail($sformatf("tone 0 matrix 0 precodes with lane 0's staging after %s, expected identity", cut));
    check_staging(0, zero_staging, cut);
    check_staging(tone, tone_staging, cut);
  endtask

  // Lane 0's staging holds one matrix and the selected tone's lane another while a coefficient access raised
  // right after the last staging write is cut by a core reset. The access must be acknowledged without
  // effect: both staging registers keep their matrices, and tone 0 of matrix 0 and the selected tone stay
  // identity. A sweep then moves a short pulse from 0 to 12 ns after a commit raised on an idle port.
  task automatic coef_accesses_at_core_reset();
    matrix_t zero_staging;
    matrix_t tone_staging;
    matrix_t committed;
    cut_access_t outcome;
    string access;
    string unacknowledged;
    string tone_committed;
    string zero_committed;
    zero_staging = random_matrix(12000, 1);

    // long reset
    access = "commit of tone 13 matrix 1 raised right after the last staging write";
    tone_staging = random_matrix(12000, 1);
    coef_access_at_core_reset(13, 1, 1, ADDR_COEF_COMMAND, 32'd2, zero_staging, tone_staging, 0, 5000, 34000, 0,
                              outcome);
    judge_cut_access(access, 13, 1, zero_staging, tone_staging, outcome);

    // pulses between two clk_core edges, 1 to 2 ns after t0
    access = "commit of tone 14 matrix 0 raised right after the last staging write";
    tone_staging = random_matrix(12000, 1);
    coef_access_at_core_reset(14, 0, 1, ADDR_COEF_COMMAND, 32'd2, zero_staging, tone_staging, 0, 900, 218, 1, outcome);
    judge_cut_access(access, 14, 0, zero_staging, tone_staging, outcome);

    access = "COEF_DATA word 9 write to tone 13 matrix 1 raised right after the last staging write";
    tone_staging = random_matrix(12000, 1);
    coef_access_at_core_reset(13, 1, 1, ADDR_COEF_DATA + 16'd9, 32'h1357_2468, zero_staging, tone_staging, 0, 900,
                              218, 1, outcome);
    judge_cut_access(access, 13, 1, zero_staging, tone_staging, outcome);

    access = "load of tone 15 matrix 1 raised right after the last staging write";
    committed = random_matrix(12000, 1);
    stage(15, 1, committed);
    commit(15, 1);
    tone_staging = random_matrix(12000, 1);
    coef_access_at_core_reset(15, 1, 1, ADDR_COEF_COMMAND, 32'd1, zero_staging, tone_staging, 0, 900, 218, 1, outcome);
    judge_cut_access(access, 15, 1, zero_staging, tone_staging, outcome);

    // Each check of the sweep collects the pulses that fail it into one message, so that a design that fails
    // most of them does not reach the bench's limit of ten failures before the sweep ends. Commits leave
    // staging alone, so it is read once after the sweep.
    access = "commit of tone 6 matrix 1 raised at a clk_reg edge after 100 idle clk_core cycles";
    tone_staging = random_matrix(12000, 1);
    for (int delay = 0; delay <= 12; delay++) begin
      coef_access_at_core_reset(6, 1, 1, ADDR_COEF_COMMAND, 32'd2, zero_staging, tone_staging, 100, 1000 * delay, 218,
                                0, outcome);
      if (!outcome.acknowledged)
        unacknowledged = {unacknowledged, $sformatf(" %0d", outcome.fall_ps)};
      if (outcome.tone_staged)
        tone_committed = {tone_committed, $sformatf(" %0d", outcome.fall_ps)};
      if (outcome.zero_staged)
        zero_committed = {zero_committed, $sformatf(" %0d", outcome.fall_ps)};
    end
    if (unacknowledged != "")
      fail($sformatf("no reg_ack for a %s, cut by a core reset pulse of 218 ps falling%s ps after that edge", access,
                     unacknowledged));
    if (tone_committed != "")
      fail($sformatf("tone 6 matrix 1 precodes with lane 2's staging after a %s, cut by a core reset pulse of 218 ps falling%s ps after that edge",
                     access, tone_committed));
    if (zero_committed != "")
      fail($sformatf("tone 0 matrix 0 precodes with lane 0's staging after a %s, cut by a core reset pulse of 218 ps falling%s ps after that edge",
                     access, zero_committed));
    access = "the sweep of 13 commits of tone 6 matrix 1, cut by core reset pulses 0 to 12 ns after the clk_reg edge that raised each";
    check_staging(0, zero_staging, access);
    check_staging(6, tone_staging, access);
  endtask

  // A coefficient access raised on an idle port just after a clk_reg edge meets a core reset pulse of 620 ps,
  // which falls 60 ps after the first clk_core edge from pulse_ps on, and then a register reset that falls
  // reset_ps after the pulse, where the host lets go of reg_req. The register port can send the request before
  // it has seen the core reset, and the register reset can end the access before the port has marked it.
  task automatic coef_access_at_two_resets(bit write, logic [15:0] addr, logic [31:0] data, int pulse_ps,
                                           int reset_ps, int reset_width_ps, output int fall_ps);
    realtime start;
    select_tone(99, 1);
    core_cycles(100);
    host_direct = 1;

    // A request driven in the time step of a clk_reg edge can reach the design at that edge in this
    // simulator, so it is driven 100 ps later.
    @(posedge clk_reg);
    #100ps;
    direct_start(write, addr, data);
    start = $realtime;
    fork
      begin
        #(pulse_ps * 1ps);
        pulse_core_reset(60, 620);
        fall_ps = int'(($realtime - start) * 1000.0) - 620;
        #((reset_ps - 620) * 1ps);
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
      end

      // an acknowledge before the register reset ends the access as usual
      while (rst_reg_n) begin
        @(posedge clk_reg or negedge rst_reg_n);
        if (rst_reg_n && reg_req && reg_ack)
          reg_req <= 1'b0;
      end
    join
    #(reset_width_ps * 1ps);
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    host_direct = 0;
    core_reset_model();
    wait_initialized();
  endtask

  // Lane 0's staging holds one matrix and lane 3's another. A commit of tone 99 matrix 1 meets a core reset
  // pulse about 6 ns after reg_req rose and a register reset about 12.5 ns after it, and tone 0 of matrix 0
  // and tone 99 of matrix 1 must still precode with identity. A sweep then moves the register reset over the
  // first three clk_reg cycles after pulses 0.5 to 7 ns after a commit, a COEF_DATA write and a load of that
  // tone. Each commit is followed by a vector of tone 0, and each write and load by a read of one word of lane
  // 0's staging, which the core reset has selected. A load is watched on a word where lane 0's matrix differs
  // from identity.
  task automatic coef_accesses_at_two_resets();
    matrix_t zero_staging;
    matrix_t tone_staging;
    matrix_t identity_matrix;
    matrix_t written;
    matrix_t result;
    logic [31:0] word;
    logic [31:0] data;
    int watched;
    int word_index;
    int fall_ps;
    int reset_ps;
    int zero_index;
    int tone_index;
    string cut;
    string point;
    string failed [3];
    zero_staging = random_matrix(12000, 1);
    tone_staging = random_matrix(12000, 1);
    stage(0, 0, zero_staging);
    stage(99, 1, tone_staging);

    // commit cut by both resets
    coef_access_at_two_resets(1, ADDR_COEF_COMMAND, 32'd2, 5500, 6500, 22000, fall_ps);
    zero_index = add_version(0, 0, zero_staging, cycle);
    tone_index = add_version(1, 99, tone_staging, cycle);
    push_symbol(0, 0, 1);
    push_symbol(1, 0, 100);
    wait_vectors_done();
    cut = $sformatf("a commit of tone 99 matrix 1 raised on an idle port, cut by a core reset pulse %0d ps and a register reset %0d ps after reg_req rose",
                    fall_ps, fall_ps + 6500);
    if (suspect_used(0, 0, zero_index))
      fail($sformatf("tone 0 matrix 0 precodes with lane 0's staging after %s, expected identity", cut));
    if (suspect_used(1, 99, tone_index))
      fail($sformatf("tone 99 matrix 1 precodes with lane 3's staging after %s, expected identity", cut));

    // sweep
    identity_matrix = identity();
    watched = 0;
    while (watched < 15 && zero_staging[32 * watched +: 32] === identity_matrix[32 * watched +: 32])
      watched++;
    data = 32'h1357_2468;
    for (int kind = 0; kind < 3; kind++) begin
      word_index = (kind == 1) ? 9 : watched;
      for (int pulse = 0; pulse < 3; pulse++) begin
        for (int offset = 0; offset < 6; offset++) begin
          reset_ps = 2000 + 6000 * offset;
          case (kind)
            0: coef_access_at_two_resets(1, ADDR_COEF_COMMAND, 32'd2, 500 + 3250 * pulse, reset_ps, 22000, fall_ps);
            1: coef_access_at_two_resets(1, ADDR_COEF_DATA + 16'd9, data, 500 + 3250 * pulse, reset_ps, 22000,
                                         fall_ps);
            default: coef_access_at_two_resets(1, ADDR_COEF_COMMAND, 32'd1, 500 + 3250 * pulse, reset_ps, 22000,
                                               fall_ps);
          endcase
          point = $sformatf(" %0d/%0d", fall_ps, reset_ps);
          if (kind == 0) begin
            zero_index = add_version(0, 0, zero_staging, cycle);
            push_symbol(0, 0, 1);
            wait_vectors_done();
            if (suspect_used(0, 0, zero_index))
              failed[kind] = {failed[kind], point};
          end else begin
            read_register(ADDR_COEF_DATA + 16'(word_index), word);
            if (word !== zero_staging[32 * word_index +: 32]) begin
              failed[kind] = {failed[kind], point};
              if (kind == 1)
                write_register(ADDR_COEF_DATA + 16'd9, zero_staging[32 * 9 +: 32]);
              else
                write_staging(zero_staging);
            end
          end
        end
      end
    end
    cut = "raised on an idle port, each cut by a core reset pulse falling P ps after reg_req rose and a register reset R ps after the pulse, at P/R";
    if (failed[0] != "")
      fail($sformatf("tone 0 matrix 0 precodes with lane 0's staging after commits of tone 99 matrix 1 %s%s", cut,
                     failed[0]));
    if (failed[1] != "")
      fail($sformatf("lane 0 staging word 9 changed by COEF_DATA writes to tone 99 matrix 1 %s%s", cut, failed[1]));
    if (failed[2] != "")
      fail($sformatf("lane 0 staging word %0d changed by loads of tone 99 matrix 1 %s%s", watched, cut, failed[2]));

    // The write may have reached lane 3, and a load may have taken tone 99's identity before its core reset.
    check_staging(0, zero_staging, "the sweep of coefficient accesses cut by both resets");
    select_tone(99, 1);
    read_staging(result);
    written = tone_staging;
    written[32 * 9 +: 32] = data;
    if (result !== tone_staging && result !== written && result !== identity_matrix)
      fail($sformatf("lane 3 staging %h after the sweep of coefficient accesses cut by both resets, expected %h, the same with word 9 %h, or identity",
                     result, tone_staging, data));
    staged[3] = result;
  endtask

  // registers and coefficient access
  task automatic test_coef();
    logic [31:0] data;
    int held_tone;
    longint first_sample;
    int target;
    matrix_t value;
    matrix_t committed;
    matrix_t result;
    longint complete;
    int front;
    int tone;
    int index_commit;
    int index_update;
    int index_between;
    int contest_tone [$];
    int contest_commit [$];
    int contest_update [$];
    start_up();

    // register map
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    write_register(ADDR_CONTROL, 32'hffff_ffff);
    expect_register(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    write_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL");
    write_register(ADDR_STEP, 32'h0000_a5c3);
    expect_register(ADDR_STEP, 32'hffff, 32'ha5c3, "STEP");
    write_register(ADDR_REPORT_SETUP, 32'h0000_9c01);
    expect_register(ADDR_REPORT_SETUP, 32'hff01, 32'h9c01, "REPORT_SETUP");
    write_register(ADDR_COEF_SELECT, 32'h0000_11ff);
    expect_register(ADDR_COEF_SELECT, 32'h11ff, 32'h11ff, "COEF_SELECT");
    for (int i = 0; i < 6; i++) begin
      logic [15:0] unused_address;
      unused_address = (i == 0) ? 16'h0007 : (i == 1) ? 16'h000a : (i == 2) ? 16'h0012 : (i == 3) ? 16'h0030
                     : (i == 4) ? 16'h1234 : 16'h7fff;
      write_register(unused_address, 32'hdead_beef);
      expect_register(unused_address, '1, 32'h0, "an unused address");
    end
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
    write_register(ADDR_UPDATE_COUNT, 32'h55);
    write_register(ADDR_DROP_COUNT, 32'h55);
    expect_register(ADDR_COEF_COMMAND, '1, 32'h0, "COEF_COMMAND, write-only");
    expect_register(ADDR_BIST_CONTROL, '1, 32'h0, "BIST_CONTROL, write-only");
    expect_register(ADDR_STATUS, 32'h1f, 32'h0, "STATUS");
    expect_register(ADDR_UPDATE_COUNT, '1, 32'h0, "UPDATE_COUNT");
    expect_register(ADDR_DROP_COUNT, '1, 32'h0, "DROP_COUNT");
    expect_register(ADDR_PORT_STATUS, 32'h1, 32'h0, "PORT_STATUS");
    write_step(16'd8192);
    write_setup(0, 8'h00);

    // staging, commit and load
    value = random_matrix(20000, 1);
    stage(77, 0, value);
    read_staging(result);
    if (result !== value)
      fail($sformatf("staging read back %h, written %h", result, value));
    commit(77, 0);
    load(78, 1, result);
    if (result !== latest(1, 78))
      fail($sformatf("tone 78 matrix 1 loaded %h, expected %h", result, latest(1, 78)));
    load(77, 0, result);
    if (result !== latest(0, 77))
      fail($sformatf("tone 77 matrix 0 loaded %h, expected %h", result, latest(0, 77)));

    // empty and double commands
    select_tone(81, 0);
    write_register(ADDR_COEF_COMMAND, 32'h0);
    read_staging(result);
    if (result !== latest(0, 77))
      fail($sformatf("staging %h after an empty command, expected %h", result, latest(0, 77)));
    write_register(ADDR_COEF_COMMAND, 32'h3);
    read_staging(result);
    if (result !== latest(0, 81))
      fail($sformatf("staging %h after a command with both bits, expected the load of tone 81, %h", result,
                     latest(0, 81)));
    staged[1] = result;

    // Staging accesses leave the banks alone, and a commit or load takes exactly one access of the lane's four
    // banks, so each must add four enables while the engine is otherwise quiet.
    for (int lane = 0; lane < 4; lane++) begin
      longint enables_before;
      tone = 120 + lane;
      enables_before = bank_enables;
      stage(tone, 1'(lane), random_matrix(9000, 0));
      commit(tone, 1'(lane));
      if (bank_enables - enables_before != 4)
        fail($sformatf("%0d bank enables for 16 staging writes and a commit to tone %0d, expected 4",
                       bank_enables - enables_before, tone));
      enables_before = bank_enables;
      load(tone, 1'(lane), result);
      if (bank_enables - enables_before != 4)
        fail($sformatf("%0d bank enables for a load of tone %0d and 16 staging reads, expected 4",
                       bank_enables - enables_before, tone));
      if (result !== latest(lane % 2, tone))
        fail($sformatf("tone %0d matrix %0d loaded %h after its commit, expected %h", tone, lane % 2, result,
                       latest(lane % 2, tone)));
    end

    // staging per lane
    stage(5, 1, random_matrix(8000, 0));
    stage(6, 0, random_matrix(8000, 1));
    commit(6, 0);
    commit(5, 1);
    push_symbol(0, 0, 512);
    push_symbol(1, 0, 512);
    wait_vectors_done();

    // commits during precoding
    for (int symbol = 0; symbol < 8; symbol++)
      push_symbol(0, 0, 512);
    stage(200, 0, random_matrix(12000, 1));
    commit(200, 0);
    stage(201, 0, random_matrix(12000, 0));
    commit(201, 0);
    wait_vectors_done();

    // Updates of tones 40 to 43, 44 to 47 and 48 to 51 are held after their start by a full-rate stream,
    // which takes every slot of the arrays. A load of tone 40 must wait for its update and return the new
    // matrix, and commits to tones 47 and 51 must wait and then replace the update's result. The register
    // port is reset while the commit to tone 51 waits.
    write_setup(1, random_codes());
    write_control(1);
    for (int trial = 0; trial < 3; trial++) begin
      held_tone = 40 + 4 * trial;
      flag_none();
      for (int k = 0; k < 4; k++)
        tone_flag[held_tone + k] = 1;
      make_report(16000, 0, 2);
      if (trial > 0)
        stage(held_tone + 3, 1, random_matrix(700, 0));
      first_sample = samples_accepted;
      target = reports_completed + 1;
      push_report();
      while (samples_accepted < first_sample + REPORT_SAMPLES - 120)
        @(posedge clk_core);
      for (int symbol = 0; symbol < 3; symbol++)
        push_symbol(1, 0, 512);
      wait_reports_completed(target);
      core_cycles(100);
      if (items[1].size() < 600)
        fail("the stream would end before the held update is met, so the hazard is not tested");
      if (trial == 0) begin
        load(held_tone, 1, result);
        if (result !== latest(1, held_tone))
          fail($sformatf("tone %0d matrix 1 loaded %h while its update was held, expected the updated %h", held_tone,
                         result, latest(1, held_tone)));
      end else if (trial == 1) begin
        commit(held_tone + 3, 1);
      end else begin
        commit_across_register_reset(held_tone + 3, 1);
      end
      wait_vectors_done();
    end
    load(51, 1, result);
    if (result !== latest(1, 51))
      fail($sformatf("tone 51 matrix 1 is %h after a commit cut off by a register reset, expected the committed %h",
                     result, latest(1, 51)));

    // Two reports correct tone 32 of matrix 0 while a full-rate stream holds the first update after its
    // start, so the second waits in lane 0 behind it. A load of that tone then waits for the first update,
    // and the second must not start while the load is pending, so the load returns the matrix between them.
    write_control(0);
    flag_none();
    tone_flag[32] = 1;
    write_setup(0, random_codes());
    make_report(16000, 0, 2);
    target = reports_completed + 1;
    push_report();
    wait_reports_started(target);
    write_setup(0, random_codes());
    make_report(16000, 0, 2);
    push_report();
    wait_reports_completed(target);
    index_between = report_version[0][32];
    wait_reports_completed(target + 1);
    if (index_between < 0 || report_version[0][32] < 0)
      fail("an update of tone 32 is singular, so the load between two updates is not tested");
    for (int symbol = 0; symbol < 6; symbol++)
      push_symbol(1, 0, 512);
    core_cycles(200);
    write_control(1);
    for (int poll = 0; poll < 100; poll++) begin
      read_register(ADDR_STATUS, data);
      if (data[4] === 1'b0)
        break;
    end
    core_cycles(20);
    if (data[4] !== 1'b0 || items[1].size() < 300)
      fail($sformatf("STATUS %h with %0d vectors of the stream left, so the load does not meet both updates", data,
                     items[1].size()));
    load(32, 0, result);
    if (index_between >= 0 && result !== history[0][32][index_between])
      fail($sformatf("tone 32 matrix 0 loaded %h while a second update waited, expected %h after the first alone",
                     result, history[0][32][index_between]));
    wait_vectors_done();

    // commits and a load during a drain
    write_setup(1, random_codes());
    committed = random_matrix(500, 0);
    stage(3, 1, committed);
    flag_all();
    make_report(16000, 0, 2);
    target = reports_completed + 1;
    push_report();
    wait_reports_completed(target);
    complete = report_complete_edge[target - 1];
    // A commit reaches the lane about 130 cycles after its select is issued, when lane 3 is about 11 tones on.
    for (int trial = 0; trial < 6; trial++) begin
      front = (cycle - complete < 40) ? 0 : int'((cycle - complete - 40) / 12);
      tone = 4 * (front + 9 + trial) + 3;
      if (tone > 511)
        break;
      if (report_version[1][tone] < 0)
        continue;
      index_commit = add_version(1, tone, committed, cycle);
      if (update(committed, report_u[1][tone], report_codes[1][tone], result))
        index_update = -1;
      else
        index_update = add_version(1, tone, result, cycle);
      contest_tone.push_back(tone);
      contest_commit.push_back(index_commit);
      contest_update.push_back(index_update);
      select_tone(tone, 1);
      write_register(ADDR_COEF_COMMAND, 32'd2);
    end
    front = (cycle - complete < 40) ? 0 : int'((cycle - complete - 40) / 12);
    tone = 4 * (front + 2) + 2;
    if (tone <= 511) begin
      index_update = report_version[1][tone];
      load(tone, 1, result);
      if (result !== latest(1, tone) && (index_update < 1 || result !== history[1][tone][index_update - 1]))
        fail($sformatf("tone %0d matrix 1 loaded %h, neither before nor after its update", tone, result));
    end
    wait_updates();
    if (contest_tone.size() == 0)
      fail("no commit was sent while the report drained, so commits meeting updates are not tested");
    foreach (contest_tone[i]) begin
      tone = contest_tone[i];
      select_tone(tone, 1);
      write_register(ADDR_COEF_COMMAND, 32'd1);
      read_staging(result);
      if (result === history[1][tone][contest_commit[i]]) begin
        while (history[1][tone].size() > contest_commit[i] + 1) begin
          void'(history[1][tone].pop_back());
          void'(visible[1][tone].pop_back());
        end
      end else if (contest_update[i] < 0 || result !== history[1][tone][contest_update[i]]) begin
        fail($sformatf("tone %0d matrix 1 is %h after a commit met its update, expected %h or %h", tone, result,
                       history[1][tone][contest_commit[i]], latest(1, tone)));
      end
    end
    final_check();

    // Lane 0's staging holds one matrix and lane 1's another while a commit, a load, a COEF_DATA write and
    // a COEF_DATA read of tone 5 are each cut by a core reset. Staging is restored after a failure, so that
    // each access is judged alone.
    value = random_matrix(12000, 1);
    committed = random_matrix(12000, 1);
    stage(0, 0, value);
    stage(5, 1, committed);
    for (int trial = 0; trial < 4; trial++) begin
      case (trial)
        0: coef_access_across_core_reset(1, ADDR_COEF_COMMAND, 32'd2, 300, 20, data);
        1: coef_access_across_core_reset(1, ADDR_COEF_COMMAND, 32'd1, 1700, 35, data);
        2: coef_access_across_core_reset(1, ADDR_COEF_DATA + 16'd6, 32'h1357_2468, 3400, 50, data);
        default: coef_access_across_core_reset(0, ADDR_COEF_DATA + 16'd6, '0, 5000, 60, data);
      endcase
      if (trial == 3 && data !== 32'h0)
        fail($sformatf("COEF_DATA word 6 read across a core reset gave %h, expected 0", data));
      select_tone(0, 0);
      read_staging(result);
      if (result !== value) begin
        fail($sformatf("lane 0 staging %h after access %0d cut by a core reset, expected %h", result, trial, value));
        write_staging(value);
      end
      select_tone(5, 1);
      read_staging(result);
      if (result !== committed) begin
        fail($sformatf("lane 1 staging %h after access %0d cut by a core reset, expected %h", result, trial,
                       committed));
        write_staging(committed);
      end
      push_symbol(0, 0, 8);
      push_symbol(1, 0, 8);
      wait_vectors_done();
    end
    load(0, 0, result);
    if (result !== identity())
      fail($sformatf("tone 0 matrix 0 loaded %h after the core resets, expected identity", result));
    load(5, 1, result);
    if (result !== identity())
      fail($sformatf("tone 5 matrix 1 loaded %h after the core resets, expected identity", result));
    coef_accesses_at_core_reset();
    coef_accesses_at_two_resets();
  endtask

  // reports and update latency
  // A report that flags tones 0 to 3 gives one update in each lane. Once it is complete, tone k is sent
  // so that it is taken no earlier than the allowance for the tracking controller plus the update bound.
  // Its lane reads the bank at least two cycles after that, so the vector must show the new matrix.
  task automatic test_reports();
    matrix_t value;
    int completed;
    longint accepted_before;
    logic [31:0] count_first;
    logic [31:0] count_second;
    longint complete;
    vector_item_t item;
    longint written_before;
    logic [7:0] codes;
    start_up();
    write_step(16'd32768);
    write_setup(0, random_codes());
    write_control(1);
    flag_none();
    for (int t = 0; t < 4; t++)
      tone_flag[t] = 1;
    make_report(16000, 2, 4);
    push_report();
    wait_reports_completed(1);
    complete = report_complete_edge[0];
    for (int k = 0; k < 4; k++) begin
      item.first = k == 0;
      item.data = random_vector();
      item.not_before = complete + TRACKING_ALLOWANCE + 2 * k + UPDATE_BOUND - 1;
      item.require_latest = 1;
      item.at_tone_511 = 0;
      items[0].push_back(item);
    end
    wait_vectors_done();

    // With e0 as probe vector and u0 close to -1, d is small and those updates are dropped.
    write_setup(1, 8'h01);
    flag_all();
    make_report(16000, 2, 5);
    for (int t = 0; t < 512; t += 29)
      report_samples[4 * t] = {1'b1, 6'd0, 16'(random_range(-1500, 1500)), 16'(random_range(-32768, -31000))};
    push_report();
    wait_reports_started(2);
    write_setup(0, 8'b11_01_00_11);
    flag_random(300);
    make_report(16000, 2, 5);
    push_report();

    // tracking stopped mid-report
    wait_reports_completed(2);
    core_cycles(300);
    write_control(0);
    core_cycles(100);
    read_register(ADDR_UPDATE_COUNT, count_first);
    core_cycles(400);
    read_register(ADDR_UPDATE_COUNT, count_second);
    if (count_first != count_second)
      fail($sformatf("UPDATE_COUNT went from %0d to %0d with CONTROL bit 0 clear", count_first, count_second));
    if (count_first == 32'(expected_written))
      fail("the second report had drained before CONTROL bit 0 was cleared, so the stop was not tested");
    write_control(1);
    wait_reports_started(3);
    write_setup(1, 8'b01_11_10_11);
    wait_reports_completed(3);
    wait_updates();
    if (expected_dropped == 0)
      fail("no update of the second report is singular, so drops were not tested");

    // report held with tracking off
    write_control(0);
    err_gap_percent = 20;
    flag_random(200);
    make_report(16000, 0, 3);
    for (int t = 0; t < 512; t += 7) begin
      for (int k = 0; k < 4; k++)
        report_samples[4 * t + k][38] = 1'b0;
    end
    written_before = expected_written;
    push_report();
    wait_reports_completed(4);
    err_gap_percent = 0;

    // The next report is all but complete when tracking is enabled again, so its last samples and the
    // err_first of the one after it queue behind the reads of the held report.
    write_setup(0, 8'b11_11_01_10);
    flag_random(100);
    make_report(16000, 0, 3);
    accepted_before = samples_accepted;
    push_report(0, 0, 0, REPORT_SAMPLES - 8);
    while (samples_accepted < accepted_before + REPORT_SAMPLES - 8)
      @(posedge clk_core);
    core_cycles(300);
    expect_register(ADDR_UPDATE_COUNT, '1, 32'(written_before), "UPDATE_COUNT with a report held");
    expect_register(ADDR_STATUS, 32'h10, 32'h10, "STATUS report_pending with a report held");
    push_symbol(1, 0, 512);
    push_symbol(0, 0, 512);
    wait_vectors_done();
    write_control(1);
    write_setup(1, 8'b11_11_11_01);
    push_report(0, 0, REPORT_SAMPLES - 8, 8);
    flag_random(160);
    make_report(16000, 0, 3);
    push_report();
    wait_reports_completed(6);
    final_check();
    expect_register(ADDR_STATUS, 32'h10, 32'h00, "STATUS report_pending after the reports drained");

    // Coefficients at their limits, u close to 2 on every line and probe codes of -1 take the update to its
    // clamps. Tone 60 holds -2 everywhere, so w saturates low, d high and z reaches 2^17. Tone 61 holds the
    // largest positive value, so w saturates high and d low. In tone 62, row 1 saturates w high and row 2
    // nearly cancels it, which leaves d close to 0.5 and clamps the scale of both rows.
    value = '0;
    for (int k = 0; k < 16; k++)
      value[32 * k +: 16] = 16'h8000;
    stage(60, 0, value);
    commit(60, 0);
    for (int k = 0; k < 16; k++)
      value[32 * k +: 16] = 16'h7fff;
    stage(61, 0, value);
    commit(61, 0);
    value = '0;
    for (int k = 0; k < 4; k++)
      value[32 * (4 + k) +: 16] = 16'h7fff;
    value[32 * 8 +: 16] = 16'h8800;
    value[32 * 9 +: 16] = 16'h8800;
    stage(62, 0, value);
    commit(62, 0);
    write_step(16'hffff);
    write_setup(0, 8'hff);
    flag_none();
    make_report(16000, 0, 2);
    for (int t = 60; t < 63; t++) begin
      for (int k = 0; k < 4; k++)
        report_samples[4 * t + k] = {1'b1, 6'd0, 16'd0, 16'h7fff};
    end
    completed = reports_completed;
    push_report();
    wait_reports_completed(completed + 1);
    wait_updates();
    for (int t = 60; t < 63; t++) begin
      load(t, 0, value);
      if (value !== latest(0, t))
        fail($sformatf("tone %0d matrix 0 is %h after an update at the clamps, expected %h", t, value, latest(0, t)));
    end
    final_check();
  endtask

  // memory test
  // The first test starts in mid-traffic with updates queued. The vector stream stays offered throughout
  // and resumes with its tone count.
  task automatic test_bist();
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] status;
    matrix_t value;
    longint start;
    longint acked;
    longint base;
    longint accepted_before;
    start_up();
    if (bank_count != 16 || buffer_count != 2)
      fail($sformatf("the bench's memory models hold %0d banks and %0d buffers, expected 16 and 2", bank_count,
                     buffer_count));
    expect_register(ADDR_BIST_RESULT, '1, 32'h0, "BIST_RESULT after reset");
    write_step(16'd8192);
    write_setup(0, random_codes());
    write_control(1);
    select_tone(13, 1);
    flag_all();
    make_report(16000, 0, 2);
    push_report();
    wait_reports_completed(1);
    core_cycles(200);
    base = vectors_accepted;
    push_symbol(0, 0, 512);
    push_symbol(0, 0, 512);
    make_report(16000, 0, 2);
    accepted_before = samples_accepted;
    push_report();
    while (vectors_accepted < base + 300 || samples_accepted < accepted_before + 400)
      @(posedge clk_core);

    // Half of the banks and one buffer SRAM return a wrong bit at one address while the test runs, and the
    // other half and the other SRAM do so in a second test at the end.
    bank_fault_mask = 16'h5555;
    buffer_fault_mask = 2'b01;
    faults_armed = 1;
    start = cycle;
    write_register(ADDR_BIST_CONTROL, 32'h1);
    acked = cycle;
    bist_block_from = acked + 2;
    bist_block_until = acked + MARCH_CYCLES - 200;
    for (int m = 0; m < 2; m++) begin
      for (int t = 0; t < 512; t++)
        void'(add_version(m, t, identity(), start));
    end
    expect_register(ADDR_STATUS, 32'h6, 32'h2, "STATUS during the memory test");
    expect_register(ADDR_BIST_CONTROL, '1, 32'h0, "BIST_CONTROL, write-only");
    while (cycle < acked + 15000)
      core_cycles(100);
    write_register(ADDR_BIST_CONTROL, 32'h1);
    write_register(ADDR_COEF_COMMAND, 32'h1);
    if (cycle < acked + MARCH_CYCLES - 200)
      fail($sformatf("COEF_COMMAND acknowledged %0d cycles after the memory test started, before it can end",
                     cycle - acked));
    if (cycle > acked + MARCH_CYCLES + 4000)
      fail($sformatf("COEF_COMMAND acknowledged %0d cycles after the memory test started, so the second start was not ignored",
                     cycle - acked));
    for (int poll = 0; poll < 200; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status[2] === 1'b1 && status[1] === 1'b0)
        break;
      if (poll == 199)
        fail($sformatf("STATUS %h, memory test not done", status));
    end
    faults_armed = 0;
    fill_active = 0;
    if (status[3] !== 1'b1)
      fail("STATUS bist_fail 0 after a test with faults");
    read_register(ADDR_BIST_RESULT, result);
    if ($countones(result[15:0]) != 8 || $countones(result[17:16]) != 1 || result[31:18] !== '0)
      fail($sformatf("BIST_RESULT %h, expected eight failing banks and one failing buffer", result));
    read_staging(value);
    if (value !== identity())
      fail($sformatf("tone 13 matrix 1 loaded during the memory test read %h, expected identity", value));
    strict_all();

    // normal traffic afterwards
    stage(9, 0, random_matrix(9000, 0));
    commit(9, 0);
    push_symbol(1, 0, 512);
    wait_vectors_done();
    read_register(ADDR_UPDATE_COUNT, data);
    expected_written = data;
    read_register(ADDR_DROP_COUNT, data);
    expected_dropped = data;
    push_stale_samples(700);
    write_setup(0, random_codes());
    flag_random(256);
    make_report(16000, 0, 2);
    push_report();
    wait_reports_completed(2);
    final_check();

    // second test, quiet engine
    bank_fault_mask = 16'haaaa;
    buffer_fault_mask = 2'b10;
    faults_armed = 1;
    write_register(ADDR_BIST_CONTROL, 32'h1);
    acked = cycle;
    bist_block_from = acked + 2;
    bist_block_until = acked + MARCH_CYCLES - 200;
    expect_register(ADDR_BIST_RESULT, '1, 32'h0, "BIST_RESULT once a test has started");
    for (int poll = 0; poll < 400; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status[2] === 1'b1 && status[1] === 1'b0)
        break;
      if (poll == 399)
        fail($sformatf("STATUS %h, second memory test not done", status));
    end
    faults_armed = 0;
    read_register(ADDR_BIST_RESULT, data);
    if (data[17:0] !== ~result[17:0] || data[31:18] !== '0)
      fail($sformatf("BIST_RESULT %h after the second test, expected %h", data, {14'b0, ~result[17:0]}));
    for (int m = 0; m < 2; m++) begin
      for (int t = 0; t < 512; t++)
        void'(add_version(m, t, identity(), acked));
    end
    strict_all();
    push_symbol(0, 0, 512);
    push_symbol(1, 0, 512);
    wait_vectors_done();

    // core reset after a test
    assert_core_reset();
    core_cycles(20);
    release_core_reset();
    wait_initialized(1);
    expect_register(ADDR_STATUS, 32'h1f, 32'h0, "STATUS after a core reset following a memory test");
    expect_register(ADDR_BIST_RESULT, '1, 32'h0, "BIST_RESULT after a core reset");
  endtask

  // update slot schedule
  // The bank models keep every access of every bank, and the bench knows when each vector reaches its
  // lane, so the lane's array slots can be followed from its bank port. A vector read in cycle V takes the
  // slots of the grants in cycles V+1 to V+4. An update read in cycle R opens a context, and its twelve
  // rows are granted in order, each in the first cycle that no vector holds and no older context wants:
  // pass 1 from R+1, pass 2 after it, and pass 3 row r once z is complete (five cycles after the grant of
  // pass 2 row 3) and s_r is ready (17 + r cycles after the grant of pass 1 row 3). The bank write follows
  // seven cycles after the grant of pass 3 row 3, one cycle later if a vector read holds the port. Without
  // contention these are the cycles of the update pipeline table, and every write must fall exactly there.
  longint vector_edges [4][$];
  logic [7:0] vector_addresses [4][$];

  typedef struct {
    longint read;
    logic [7:0] key;
    int ops;
    longint grants [12];
    longint write;
  } slot_context_t;

  function automatic longint access_edge(real at_ns);
    return longint'((at_ns * 1000.0 - real'(low_ps)) / real'(low_ps + high_ps)) + 1;
  endfunction

  function automatic bit same_accesses(logic [8:0] first [longint], logic [8:0] second [longint]);
    longint at_edge;
    if (first.size() != second.size())
      return 0;
    if (first.first(at_edge)) begin
      do begin
        if (!second.exists(at_edge) || second[at_edge] !== first[at_edge])
          return 0;
      end while (first.next(at_edge));
    end
    return 1;
  endfunction

  function automatic void check_update_slots();
    logic [8:0] access [16][longint];
    int votes [16][4];
    int lane_bank [4];
    int banks_found;
    int best;
    longint at_edge;
    bit vector_read [longint];
    bit blocked [longint];
    slot_context_t contexts [$];
    slot_context_t opened;
    slot_context_t granted;
    longint writes [$];
    logic [7:0] write_keys [$];
    bit write_claimed [$];
    longint first_cycle;
    longint last_cycle;
    longint previous_read;
    int first_open;
    int checked;
    bit ready;
    int row;
    int found;
    if (expected_dropped != 0) begin
      fail("an update was dropped while the slot schedule was followed, which the slot check does not model");
      return;
    end

    // accesses by bank and at_edge
    foreach (access_bank[i]) begin
      at_edge = access_edge(real'(access_ps[i]) / 1000.0);
      access[access_bank[i]][at_edge] = {access_write[i], access_address[i]};
    end

    // banks of each lane, by their vector reads
    for (int bank = 0; bank < 16; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        votes[bank][lane] = 0;
        foreach (vector_edges[lane][i]) begin
          at_edge = vector_edges[lane][i] + 3;
          if (access[bank].exists(at_edge) && access[bank][at_edge] == {1'b0, vector_addresses[lane][i]})
            votes[bank][lane]++;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank[lane] = -1;
      banks_found = 0;
      for (int bank = 0; bank < 16; bank++) begin
        best = 0;
        for (int other = 1; other < 4; other++) begin
          if (votes[bank][other] > votes[bank][best])
            best = other;
        end
        if (best == lane && votes[bank][lane] > 0) begin
          banks_found++;
          if (lane_bank[lane] < 0)
            lane_bank[lane] = bank;
          else if (!same_accesses(access[bank], access[lane_bank[lane]]))
            fail($sformatf("bank models %0d and %0d of lane %0d saw different accesses", lane_bank[lane], bank, lane));
        end
      end
      if (banks_found != 4) begin
        fail($sformatf("%0d bank models follow the vector reads of lane %0d, expected 4", banks_found, lane));
        return;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      int bank;
      bank = lane_bank[lane];
      vector_read.delete();
      blocked.delete();
      contexts.delete();
      writes.delete();
      write_keys.delete();
      write_claimed.delete();

      // Vector reads are at most three cycles late when the ingress holds a vector. A lane takes its vectors
      // at least LANE_SPACING cycles apart, which tells a late vector read from an update read of the same
      // tone and matrix in the cycle before it.
      previous_read = -100;
      foreach (vector_edges[lane][i]) begin
        found = 0;
        for (at_edge = vector_edges[lane][i] + 3; at_edge <= vector_edges[lane][i] + 6 && !found; at_edge++) begin
          if (access[bank].exists(at_edge) && !vector_read.exists(at_edge - 1) && at_edge - previous_read >= LANE_SPACING
              && access[bank][at_edge] == {1'b0, vector_addresses[lane][i]}) begin
            vector_read[at_edge - 1] = 1;
            previous_read = at_edge;
            for (int slot = 1; slot <= 4; slot++)
              blocked[at_edge - 1 + slot] = 1;
            found = 1;
          end
        end
        if (!found)
          fail($sformatf("lane %0d: no bank read for the vector accepted at cycle %0d", lane, vector_edges[lane][i]));
      end

      // update reads and writes
      if (access[bank].first(at_edge)) begin
        do begin
          if (access[bank][at_edge][8]) begin
            writes.push_back(at_edge - 1);
            write_keys.push_back(access[bank][at_edge][7:0]);
            write_claimed.push_back(0);
          end else if (!vector_read.exists(at_edge - 1)) begin
            opened.read = at_edge - 1;
            opened.key = access[bank][at_edge][7:0];
            opened.ops = 0;
            opened.write = -1;
            contexts.push_back(opened);
          end
        end while (access[bank].next(at_edge));
      end
      if (contexts.size() == 0)
        continue;

      // grants
      first_cycle = contexts[0].read + 1;
      last_cycle = contexts[contexts.size() - 1].read + 400;
      first_open = 0;
      for (longint cycle_index = first_cycle; cycle_index <= last_cycle; cycle_index++) begin
        while (first_open < contexts.size() && contexts[first_open].ops == 12)
          first_open++;
        if (blocked.exists(cycle_index))
          continue;
        for (int c = first_open; c < contexts.size() && contexts[c].read < cycle_index; c++) begin
          if (contexts[c].ops == 12)
            continue;
          if (contexts[c].ops < 4) begin
            ready = cycle_index >= contexts[c].read + 1;
          end else if (contexts[c].ops < 8) begin
            ready = 1;
          end else begin
            row = contexts[c].ops - 8;
            ready = cycle_index >= contexts[c].grants[7] + 5 && cycle_index >= contexts[c].grants[3] + 17 + row;
          end
          if (ready) begin
            // The grant is recorded on a copy of the context: Verilator cannot write an array
            // element of a queue entry in place (the power check compiles the bench with it).
            granted = contexts[c];
            granted.grants[granted.ops] = cycle_index;
            granted.ops++;
            contexts[c] = granted;
            if (contexts[c].ops == 12) begin
              contexts[c].write = cycle_index + 7;
              if (vector_read.exists(contexts[c].write))
                contexts[c].write++;
            end
            break;
          end
        end
      end

      // each update's write against the schedule
      checked = 0;
      foreach (contexts[c]) begin
        found = -1;
        foreach (writes[w]) begin
          if (found < 0 && !write_claimed[w] && write_keys[w] == contexts[c].key && writes[w] > contexts[c].read)
            found = w;
        end
        if (found < 0) begin
          fail($sformatf("lane %0d: no bank write for the update of tone %0d matrix %0d read at cycle %0d", lane,
                         4 * contexts[c].key[6:0] + lane, contexts[c].key[7], contexts[c].read));
          continue;
        end
        write_claimed[found] = 1;
        if (writes[found] != contexts[c].write)
          fail($sformatf("lane %0d: update of tone %0d matrix %0d read at cycle %0d written at cycle %0d, the slot schedule gives %0d",
                         lane, 4 * contexts[c].key[6:0] + lane, contexts[c].key[7], contexts[c].read, writes[found],
                         contexts[c].write));
        checked++;
      end
      foreach (writes[w]) begin
        if (!write_claimed[w])
          fail($sformatf("lane %0d: bank write at cycle %0d to address %h with no update read before it", lane, writes[w],
                         write_keys[w]));
      end
      $display("lane %0d: %0d update writes on the slot schedule, %0d vector reads", lane, checked, vector_read.size());
    end
  endfunction

  // run selection and verdict
  initial begin
    longint limit_ns;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (longint'(seed) << 20);
    for (int spin = 0; spin < 4; spin++)
      void'(random_next());
    for (int lane = 0; lane < 4; lane++)
      staged[lane] = identity();
    check_model();
    case (test_name)
      "workload": test_workload();
      "showtime": test_showtime();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "backpressure": test_backpressure();
      "directions": test_directions();
      "coef": test_coef();
      "reports": test_reports();
      "bist": test_bist();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    core_cycles(20);
    if (record_accesses)
      check_update_slots();
    if (items[0].size() > 0 || items[1].size() > 0 || expected.size() > 0)
      fail($sformatf("%0d vectors outstanding at the end", expected.size()));
    $display("vectors accepted %0d, dropped %0d, delivered %0d, latency %0d to %0d cycles", vectors_accepted,
             vectors_dropped, vectors_delivered, latency_min, latency_max);
    $display("error samples accepted %0d, dropped %0d, reports %0d, updates %0d, dropped %0d", samples_accepted,
             samples_dropped, reports_completed, expected_written, expected_dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  end

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 200000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: run not finished after %0d ns", limit_ns));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
