module castine_inj_tb;

  import castine_inj_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the APB edges sit 2.3 ns off the core grid so that no edges of the two clocks coincide
  initial begin
    #2.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // stimulus
  logic rst_n = 1'b0;
  logic ce_valid = 1'b0;
  logic [1:0] ce_tc = '0;
  logic [9:0] ce_dest = '0;
  logic ce_last = 1'b0;
  logic [255:0] ce_data = '0;
  logic an_valid = 1'b0;
  logic [1:0] an_type = '0;
  logic [1:0] an_tc = '0;
  logic [5:0] an_slot = '0;
  logic [7:0] an_seq = '0;
  logic [9:0] an_tile = '0;
  logic [7:0] an_status = '0;
  logic [3:0] rt_credit = '0;
  logic wsi_valid = 1'b0;
  logic [511:0] wsi_data = '0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs of the design and of the model
  logic [3:0] dut_ce_ready;
  logic dut_rt_valid;
  logic [1:0] dut_rt_tc;
  logic dut_rt_head;
  logic dut_rt_tail;
  logic [63:0] dut_rt_route;
  logic [9:0] dut_rt_src;
  logic [7:0] dut_rt_seq;
  logic [5:0] dut_rt_slot;
  logic [255:0] dut_rt_data;
  logic [31:0] dut_rt_crc;
  logic dut_wso_valid;
  logic [511:0] dut_wso_data;
  logic [31:0] dut_apb_prdata;
  logic dut_apb_pready;
  logic dut_apb_pslverr;
  logic [15:0] dut_scan_out;

  logic [3:0] model_ce_ready;
  logic model_rt_valid;
  logic [1:0] model_rt_tc;
  logic model_rt_head;
  logic model_rt_tail;
  logic [63:0] model_rt_route;
  logic [9:0] model_rt_src;
  logic [7:0] model_rt_seq;
  logic [5:0] model_rt_slot;
  logic [255:0] model_rt_data;
  logic [31:0] model_rt_crc;
  logic model_wso_valid;
  logic [511:0] model_wso_data;
  logic [31:0] model_apb_prdata;
  logic model_apb_pready;
  logic model_apb_pslverr;
  logic [15:0] model_scan_out;

`define CASTINE_INJ_PORTS(side) \
    .clk(clk), \
    .rst_n(rst_n), \
    .ce_valid(ce_valid), \
    .ce_tc(ce_tc), \
    .ce_dest(ce_dest), \
    .ce_last(ce_last), \
    .ce_data(ce_data), \
    .ce_ready(side``_ce_ready), \
    .an_valid(an_valid), \
    .an_type(an_type), \
    .an_tc(an_tc), \
    .an_slot(an_slot), \
    .an_seq(an_seq), \
    .an_tile(an_tile), \
    .an_status(an_status), \
    .rt_valid(side``_rt_valid), \
    .rt_tc(side``_rt_tc), \
    .rt_head(side``_rt_head), \
    .rt_tail(side``_rt_tail), \
    .rt_route(side``_rt_route), \
    .rt_src(side``_rt_src), \
    .rt_seq(side``_rt_seq), \
    .rt_slot(side``_rt_slot), \
    .rt_data(side``_rt_data), \
    .rt_crc(side``_rt_crc), \
    .rt_credit(rt_credit), \
    .wsi_valid(wsi_valid), \
    .wsi_data(wsi_data), \
    .wso_valid(side``_wso_valid), \
    .wso_data(side``_wso_data), \
    .apb_pclk(apb_pclk), \
    .apb_presetn(apb_presetn), \
    .apb_psel(apb_psel), \
    .apb_penable(apb_penable), \
    .apb_pwrite(apb_pwrite), \
    .apb_paddr(apb_paddr), \
    .apb_pwdata(apb_pwdata), \
    .apb_pstrb(apb_pstrb), \
    .apb_prdata(side``_apb_prdata), \
    .apb_pready(side``_apb_pready), \
    .apb_pslverr(side``_apb_pslverr), \
    .scan_en(scan_en), \
    .test_mode(test_mode), \
    .scan_in(scan_in), \
    .scan_out(side``_scan_out)

  castine_inj dut (
    `CASTINE_INJ_PORTS(dut)
  );

  castine_inj_model model (
    `CASTINE_INJ_PORTS(model)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int mismatches = 0;
  longint cycle = 0;
  longint watchdog_cycles = 2000000;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 30) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [255:0] random_flit();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[i * 32 +: 32] = $urandom;
    return value;
  endfunction

  // set when the bound checks (tb/inj_retry_checks.sv) give the recompute unit nonzero power-up values
  bit power_up_values = 1'b0;

  // reset seen by each domain through its own two flops
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic core_sync3 = 1'b0;
  logic apb_sync1 = 1'b0;
  logic apb_sync2 = 1'b0;
  logic core_was_running = 1'b0;
  longint core_cycle = -1;
  int reset_edges = 0;
  bit compare_core = 1'b0;
  bit compare_apb = 1'b0;
  int apb_reset_edges = 0;

  // The design's synchronizers and registers can power up in any state, so no output is judged
  // until each reset has been sampled low at three successive edges of clk or two of apb_pclk.
  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (!rst_n && reset_edges > 1) compare_core <= 1'b1;
  end

  always @(posedge apb_pclk) begin
    apb_sync1 <= apb_presetn;
    apb_sync2 <= apb_sync1;
    apb_reset_edges <= apb_presetn ? 0 : apb_reset_edges + 1;
    if (!apb_presetn && apb_reset_edges > 0) compare_apb <= 1'b1;
  end

  // register shadows: APB side and the core copy
  logic [31:0] cfg_tile = 32'd0;
  logic [31:0] cfg_credit = 32'h10101010;
  logic [31:0] cfg_timeout = 32'd15;
  logic [31:0] cfg_retry = 32'd7;
  logic [9:0] core_tile = 10'd0;
  logic [31:0] core_credit = 32'h10101010;
  longint tile_check_after = 0;

  // fault map as the fabric sees it, and the map behind a settled epoch
  logic [7:0] fault_map [TILES];
  logic [7:0] ref_map [TILES];
  logic [63:0] ref_route [TILES];
  int ref_cycles = 0;
  int ref_scans = 0;
  logic [7:0] ref_epoch = '0;
  bit ref_valid = 1'b0;
  int max_search_cycles = 0;
  longint last_notice_cycle = 0;
  string settle_rule = "";

  // packets and the compute engine
  packet_t packets[$];
  int send_q[CLASSES][$];
  int send_flit[CLASSES];
  int accepted_q[CLASSES][$];
  bit gen_on[CLASSES];
  bit tail_hold[CLASSES];
  int gen_len_min = 1;
  int gen_len_max = 4;
  int offer_pct = 100;
  bit ready_aware = 1'b1;
  int no_last_pct = 0;
  int dest_pool[$];
  bit dest_used[TILES];
  bit may_drop_dest[TILES];
  bit may_lose_dest[TILES];
  bit resync_allowed[TILES];
  bit resync_required[TILES];
  bit abandon_expected[TILES];
  int lose_next_new = 0;
  bit lose_at_slot[CLASSES][SLOTS];
  int lost_at_slot[CLASSES][SLOTS];
  int stale_ack_next = 0;
  int stale_nack_packet = -1;
  an_record_t stale_nack_record = '0;

  // router link
  int router_free[CLASSES];
  longint credit_due[CLASSES][$];
  int credit_delay_min = 2;
  int credit_delay_max = 5;
  bit credit_hold[CLASSES];
  bit link_open[CLASSES];
  int link_id[CLASSES];
  int link_flit[CLASSES];
  bit link_replay[CLASSES];
  logic [1023:0] link_data[CLASSES];
  logic [7:0] link_seq[CLASSES];
  logic [5:0] link_slot[CLASSES];
  logic [9:0] link_src[CLASSES];
  logic link_sync[CLASSES];
  logic [9:0] link_dest[CLASSES];
  logic [63:0] link_route[CLASSES];
  longint last_link_cycle = 0;
  longint last_new_head_cycle[CLASSES];

  // tracker slots as seen from outside
  bit slot_valid[CLASSES][SLOTS];
  bit slot_complete[CLASSES][SLOTS];
  int slot_id[CLASSES][SLOTS];
  longint slot_span[CLASSES][SLOTS];
  int next_slot[CLASSES];
  longint new_index = 0;
  int outstanding = 0;
  int max_outstanding = 0;
  int max_span = 0;
  int outstanding_at_span = 0;
  bit abandon_possible = 1'b0;

  // sequence numbers per destination
  logic [7:0] seq_next[TILES];
  bit seq_known[TILES];

  // fabric and receivers
  transit_t transit[$];
  longint class_last_due[CLASSES];
  int fabric_delay_min[CLASSES];
  int fabric_delay_max[CLASSES];
  int loss_pct = 0;
  int corrupt_pct = 0;
  int misroute_pct = 0;
  int ack_loss_pct = 0;
  int ack_delay_min = 2;
  int ack_delay_max = 10;
  bit blackhole[TILES];
  int lose_copies[TILES];
  int misroute_next = 0;
  logic [7:0] rx_next[int];
  int rx_held[int];
  an_record_t an_queue[$];
  int ack_hold_tile = -1;
  an_record_t held_ack = '0;
  bit ack_held = 1'b0;

  // counts since the last core reset, and over the run
  int dropped_count = 0;
  int framing_count = 0;
  int retransmit_count = 0;
  bit counts_exact = 1'b1;
  int delivered_total = 0;
  int misroute_count = 0;
  int wrong_tile_nacks = 0;
  int corrupt_count = 0;
  int fabric_losses = 0;
  int reorder_count = 0;
  int stale_ack_count = 0;
  int nack_count = 0;
  int sync_seen_count = 0;
  int idle_latency_max = -1;
  int idle_latency_samples = 0;
  bit latency_run = 1'b0;
  bit expect_clean_reset = 1'b0;
  bit settled_since_reset = 1'b0;
  bit early_drop_reported = 1'b0;
  int early_drops = 0;

  // credit loaded after a reset, and new heads outside their receiver's window
  bit credit_probe = 1'b0;
  int class_flits[CLASSES];
  longint cycle_zero = 0;
  bit window_watch = 1'b0;
  int window_escapes = 0;

  // weight stream
  int ws_mode = 1;
  int ws_pct = 50;
  bit ws_script[$];
  bit ws_valid_hist[3];
  logic [511:0] ws_data_hist[3];
  logic [511:0] ws_last_beat = '0;
  bit ws_beat_known = 1'b0;
  bit ws_seen = 1'b0;
  int ws_quiet = 0;
  int ws_beats_checked = 0;

  // saturated window
  bit window_on = 1'b0;
  bit window_ok = 1'b1;
  longint window_cycles = 0;
  longint window_flits = 0;
  int window_class_mask = 4'hF;
  logic [7:0] window_epoch = '0;
  bit window_epoch_set = 1'b0;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      fault_map[t] = 8'h00;
      ref_map[t] = 8'h00;
      ref_route[t] = 64'd0;
      dest_used[t] = 1'b0;
      may_drop_dest[t] = 1'b0;
      may_lose_dest[t] = 1'b0;
      resync_allowed[t] = 1'b0;
      resync_required[t] = 1'b0;
      abandon_expected[t] = 1'b0;
      blackhole[t] = 1'b0;
      lose_copies[t] = 0;
      seq_next[t] = 8'd0;
      seq_known[t] = 1'b0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      send_flit[c] = 0;
      class_flits[c] = 0;
      gen_on[c] = 1'b0;
      tail_hold[c] = 1'b0;
      router_free[c] = 0;
      credit_hold[c] = 1'b0;
      link_open[c] = 1'b0;
      link_id[c] = -1;
      link_flit[c] = 0;
      link_replay[c] = 1'b0;
      link_data[c] = '0;
      link_seq[c] = '0;
      link_slot[c] = '0;
      link_src[c] = '0;
      link_sync[c] = 1'b0;
      link_dest[c] = '0;
      link_route[c] = '0;
      last_new_head_cycle[c] = 0;
      next_slot[c] = -1;
      class_last_due[c] = 0;
      fabric_delay_min[c] = 10;
      fabric_delay_max[c] = 40;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[c][s] = 1'b0;
        slot_complete[c][s] = 1'b0;
        slot_id[c][s] = -1;
        slot_span[c][s] = 0;
        lose_at_slot[c][s] = 1'b0;
        lost_at_slot[c][s] = -1;
      end
    end
    for (int i = 0; i < 3; i++) begin
      ws_valid_hist[i] = 1'b0;
      ws_data_hist[i] = '0;
    end
  end

  // comparison with the model
  task automatic report_mismatch(input string port, input logic [511:0] dut_value,
                                 input logic [511:0] model_value);
    mismatches++;
    $display("MISMATCH cycle %0d (core cycle %0d) port %s dut %0h model %0h", cycle, core_cycle,
             port, dut_value, model_value);
    fail($sformatf("%s differs from the model", port));
  endtask

  task automatic compare_core_outputs();
    if (dut_ce_ready !== model_ce_ready) report_mismatch("ce_ready", 512'(dut_ce_ready), 512'(model_ce_ready));
    if (dut_rt_valid !== model_rt_valid) report_mismatch("rt_valid", 512'(dut_rt_valid), 512'(model_rt_valid));
    if (dut_rt_tc !== model_rt_tc) report_mismatch("rt_tc", 512'(dut_rt_tc), 512'(model_rt_tc));
    if (dut_rt_head !== model_rt_head) report_mismatch("rt_head", 512'(dut_rt_head), 512'(model_rt_head));
    if (dut_rt_tail !== model_rt_tail) report_mismatch("rt_tail", 512'(dut_rt_tail), 512'(model_rt_tail));
    if (dut_rt_route !== model_rt_route) report_mismatch("rt_route", 512'(dut_rt_route), 512'(model_rt_route));
    if (dut_rt_src !== model_rt_src) report_mismatch("rt_src", 512'(dut_rt_src), 512'(model_rt_src));
    if (dut_rt_seq !== model_rt_seq) report_mismatch("rt_seq", 512'(dut_rt_seq), 512'(model_rt_seq));
    if (dut_rt_slot !== model_rt_slot) report_mismatch("rt_slot", 512'(dut_rt_slot), 512'(model_rt_slot));
    if (dut_rt_data !== model_rt_data) report_mismatch("rt_data", 512'(dut_rt_data), 512'(model_rt_data));
    if (dut_rt_crc !== model_rt_crc) report_mismatch("rt_crc", 512'(dut_rt_crc), 512'(model_rt_crc));
    if (dut_wso_valid !== model_wso_valid) report_mismatch("wso_valid", 512'(dut_wso_valid), 512'(model_wso_valid));
    if (ws_seen && dut_wso_data !== model_wso_data) report_mismatch("wso_data", dut_wso_data, model_wso_data);
  endtask

  // apb outputs may follow psel and penable within the cycle, so they are read 2 ns after the drive edge
  always @(negedge apb_pclk) begin
    #2.0;
    if (compare_apb) begin
      if (dut_apb_pready !== model_apb_pready) report_mismatch("apb_pready", 512'(dut_apb_pready), 512'(model_apb_pready));
      if (dut_apb_pslverr !== model_apb_pslverr) report_mismatch("apb_pslverr", 512'(dut_apb_pslverr), 512'(model_apb_pslverr));
      if (dut_apb_prdata !== model_apb_prdata) report_mismatch("apb_prdata", 512'(dut_apb_prdata), 512'(model_apb_prdata));
    end
  end

  // route walk from the source; returns the last tile, or -1 off the mesh
  function automatic int walk_route(input logic [9:0] source, input logic [63:0] route,
                                    input bit use_ref, output bit crossed, output bit malformed);
    int tile;
    int count;
    int next;
    logic [6:0] segment;
    logic [7:0] status;
    tile = int'(source);
    crossed = 1'b0;
    malformed = 1'b0;
    count = int'(route[62:60]);
    if (route[50:49] != 2'b00) malformed = 1'b1;
    for (int i = 0; i < 7; i++) begin
      segment = route[7 * i +: 7];
      if (i >= count) begin
        if (segment != 7'd0) malformed = 1'b1;
        continue;
      end
      if (segment[4:0] == 5'd0) malformed = 1'b1;
      for (int hop = 0; hop < int'(segment[4:0]); hop++) begin
        status = use_ref ? ref_map[tile] : fault_map[tile];
        if (status[segment[6:5]]) crossed = 1'b1;
        next = neighbour(tile, int'(segment[6:5]));
        if (next < 0) begin
          malformed = 1'b1;
          return -1;
        end
        tile = next;
      end
    end
    return tile;
  endfunction

  // the search of the interface, cycle by cycle from its start, over ref_map and without notices
  task automatic compute_routes(input int source);
    bit settled [TILES];
    bit found [TILES];
    int queue[$];
    int level;
    int remaining;
    int next_count;
    bit overflow;
    bit scan;
    int scan_position;
    bit scan_end;
    bit scan_valid;
    int scan_head;
    bit scan_valid_start;
    bit scan_start;
    int state;
    int cycle_number;
    int parent;
    int cursor;
    int walk_direction;
    int run;
    int next;
    int last;
    bit [3:0] pending;
    bit [3:0] unfound;
    bit [3:0] turns;
    logic [63:0] route;
    ref_scans = 0;
    for (int t = 0; t < TILES; t++) begin
      settled[t] = 1'b0;
      found[t] = 1'b0;
      ref_route[t] = 64'd0;
    end
    ref_route[source] = {1'b1, 63'd0};
    settled[source] = 1'b1;
    level = 0;
    remaining = 0;
    next_count = 0;
    overflow = 1'b0;
    scan = 1'b0;
    scan_position = 0;
    scan_end = 1'b0;
    scan_valid = 1'b0;
    scan_head = 0;
    parent = source;
    cursor = source;
    walk_direction = 0;
    run = 0;
    pending = 4'd0;
    unfound = 4'd0;
    route = 64'd0;
    // the source is read in cycle t0+257 and captured in the next
    state = 2;
    cycle_number = 258;
    forever begin
      scan_valid_start = scan_valid;
      scan_start = scan;
      if (state == 1) begin
        if (scan ? (scan_end && !scan_valid_start) : remaining == 0) begin
          if (level == 6 || (next_count == 0 && !overflow)) break;
          scan_start = 1'b0;
          level++;
          scan = overflow;
          if (overflow) ref_scans++;
          remaining = next_count;
          next_count = 0;
          overflow = 1'b0;
          for (int t = 0; t < TILES; t++) begin
            bit was_settled;
            was_settled = settled[t];
            settled[t] = settled[t] | found[t];
            found[t] = was_settled;
          end
          if (scan) queue.delete();
          scan_position = 0;
          scan_end = 1'b0;
          scan_valid = 1'b0;
        end else if (!scan || scan_valid_start) begin
          if (scan) begin
            parent = scan_head;
            scan_valid = 1'b0;
          end else begin
            parent = queue.pop_front();
            remaining--;
          end
          cursor = parent;
          state = 2;
        end
      end else if (state == 2) begin
        route = ref_route[cursor];
        if (level == 0) begin
          turns = 4'b1111;
        end else begin
          last = int'(route[62:60]) - 1;
          turns = route[7 * last + 5] ? 4'b0101 : 4'b1010;
        end
        for (int dir = 0; dir < 4; dir++) begin
          next = neighbour(cursor, dir);
          pending[dir] = turns[dir] && next >= 0 && !ref_map[cursor][dir] && !settled[next];
          unfound[dir] = next >= 0 && !found[next];
        end
        state = 1;
        for (int dir = 3; dir >= 0; dir--) begin
          if (pending[dir]) begin
            walk_direction = dir;
            state = 3;
          end
        end
      end else if (state == 3) begin
        next = neighbour(parent, walk_direction);
        run = 1;
        if (unfound[walk_direction]) reach(next, route, walk_direction, run, level, found, queue, next_count, overflow);
        pending[walk_direction] = 1'b0;
        cursor = next;
        state = 4;
      end else begin
        next = neighbour(cursor, walk_direction);
        if (next >= 0 && !ref_map[cursor][walk_direction] && !settled[next]) begin
          run++;
          if (!found[next]) reach(next, route, walk_direction, run, level, found, queue, next_count, overflow);
          cursor = next;
        end else begin
          cursor = parent;
          state = 1;
          for (int dir = 3; dir >= 0; dir--) begin
            if (pending[dir]) begin
              walk_direction = dir;
              state = 3;
            end
          end
        end
      end
      // the scan looks at one row in each cycle that starts without a head
      if (scan_start && !scan_valid_start && !scan_end) begin
        next = -1;
        for (int x = 31; x >= scan_position % 32; x--) begin
          if (settled[scan_position / 32 * 32 + x] && !found[scan_position / 32 * 32 + x]) next = scan_position / 32 * 32 + x;
        end
        if (next >= 0) begin
          scan_head = next;
          scan_valid = 1'b1;
          scan_position = (next + 1) % TILES;
          scan_end = next == TILES - 1;
        end else begin
          scan_end = scan_position / 32 == 31;
          scan_position = (scan_position / 32 + 1) % 32 * 32;
        end
      end
      cycle_number++;
    end
    // the commit follows the cycle that finds the last level done
    ref_cycles = cycle_number + 2;
    if (ref_scans > 0) $display("search from %0d scans %0d levels", source, ref_scans);
  endtask

  // a new tile on a walk: its header and its place in the queue
  task automatic reach(input int tile, input logic [63:0] parent_route, input int dir, input int run,
                       input int level, ref bit found [TILES], ref int queue[$], ref int next_count,
                       ref bit overflow);
    int count;
    count = int'(parent_route[62:60]);
    ref_route[tile] = parent_route;
    ref_route[tile][62:60] = 3'(count + 1);
    ref_route[tile][7 * count +: 7] = {2'(dir), 5'(run)};
    found[tile] = 1'b1;
    if (level == 6) return;
    if (!overflow && queue.size() < 128) begin
      queue.push_back(tile);
      next_count++;
    end else begin
      overflow = 1'b1;
    end
  endtask

  // fewest segments to every tile over ref_map, up to seven, as (tile, last direction) states
  function automatic void compute_reach(input int source);
    int segments [TILES * 4];
    logic [63:0] state_route [TILES * 4];
    logic [63:0] route;
    int state;
    int turn;
    int tile;
    int next;
    int count;
    int best;
    bit grew;
    for (int s = 0; s < TILES * 4; s++) begin
      segments[s] = 8;
      state_route[s] = 64'd0;
    end

    // each pass walks straight on from every state of the last pass, one turn later
    count = 0;
    grew = 1'b1;
    while (grew && count < 7) begin
      grew = 1'b0;
      for (int k = 0; k < TILES * 16; k++) begin
        state = k / 4;
        turn = k % 4;
        if (count == 0 && state != source * 4) continue;
        if (count != 0 && (segments[state] != count || turn == state % 4)) continue;
        route = (count == 0) ? {1'b1, 63'd0} : state_route[state];
        tile = state / 4;
        next = neighbour(tile, turn);
        while (next >= 0 && !ref_map[tile][turn]) begin
          route = extend_route(route, turn);
          if (segments[next * 4 + turn] > count + 1) begin
            segments[next * 4 + turn] = count + 1;
            state_route[next * 4 + turn] = route;
            grew = 1'b1;
          end
          tile = next;
          next = neighbour(tile, turn);
        end
      end
      count++;
    end

    for (int t = 0; t < TILES; t++) begin
      best = 8;
      ref_route[t] = 64'd0;
      for (int s = t * 4; s < t * 4 + 4; s++) begin
        if (segments[s] < best) begin
          best = segments[s];
          ref_route[t] = state_route[s];
        end
      end
    end
    ref_route[source] = {1'b1, 63'd0};
  endfunction

  // destinations
  function automatic int pick_dest();
    if (dest_pool.size() == 0) return int'($urandom_range(TILES - 1));
    return dest_pool[$urandom_range(dest_pool.size() - 1)];
  endfunction

  function automatic void new_pool(input int size);
    int tile;
    dest_pool.delete();
    while (dest_pool.size() < size) begin
      tile = int'($urandom_range(TILES - 1));
      if (dest_used[tile]) continue;
      if (may_drop_dest[tile]) continue;
      dest_used[tile] = 1'b1;
      dest_pool.push_back(tile);
    end
  endfunction

  function automatic int make_packet(input int tc, input int dest, input int len, input bit no_last);
    packet_t record;
    record = '0;
    for (int i = 0; i < 32; i++) record.data[i * 32 +: 32] = $urandom;
    record.dest = 10'(dest);
    record.tc = 2'(tc);
    record.len = 3'(len);
    record.no_last = no_last;
    record.may_drop = may_drop_dest[dest];
    record.may_lose = may_lose_dest[dest];
    record.fate = FATE_QUEUED;
    dest_used[dest] = 1'b1;
    packets.push_back(record);
    return packets.size() - 1;
  endfunction

  function automatic int queue_packet(input int tc, input int dest, input int len);
    int id;
    id = make_packet(tc, dest, len, 1'b0);
    send_q[tc].push_back(id);
    return id;
  endfunction

  // marks every unfinished packet to a tile as one that may never arrive
  function automatic void allow_loss_to(input int dest, input bit drop);
    may_lose_dest[dest] = 1'b1;
    if (drop) may_drop_dest[dest] = 1'b1;
    foreach (packets[i]) begin
      if (packets[i].dest == 10'(dest) && packets[i].fate != FATE_DELIVERED) begin
        packets[i].may_lose = 1'b1;
        if (drop) packets[i].may_drop = 1'b1;
      end
    end
  endfunction

  // a copy that fails after RETRY_LIMIT replays makes the next trigger abandon its destination. this also
  // hits tiles that stay reachable, while their old route crosses a new fault until the search commits.
  function automatic void expect_abandon(input int id);
    int dest;
    if (id < 0 || packets[id].fate == FATE_DELIVERED) return;
    if (int'(packets[id].replays) < int'(cfg_retry[2:0])) return;
    dest = int'(packets[id].dest);
    if (!abandon_expected[dest]) $display("cycle %0d: tile %0d can be abandoned", cycle, dest);
    abandon_expected[dest] = 1'b1;
    resync_allowed[dest] = 1'b1;
    abandon_possible = 1'b1;
    allow_loss_to(dest, 1'b0);
  endfunction

  function automatic void push_ack(input int kind, input transit_t item, input int tile);
    an_record_t record;
    if (kind == 0 && $urandom_range(99) < ack_loss_pct) begin
      expect_abandon(int'(item.id));
      return;
    end
    record = '0;
    record.due = 32'(cycle + $urandom_range(ack_delay_max, ack_delay_min));
    record.kind = 2'(kind);
    record.tc = item.tc;
    record.slot = item.slot;
    record.seq = item.seq;
    record.tile = 10'(tile);
    if (kind == 0 && tile == ack_hold_tile) begin
      held_ack = record;
      ack_held = 1'b1;
      return;
    end
    an_queue.push_back(record);
  endfunction

  function automatic void push_notice(input int tile, input logic [7:0] status, input int delay);
    an_record_t record;
    record = '0;
    record.due = 32'(cycle + delay);
    record.kind = 2'd2;
    record.tile = 10'(tile);
    record.status = status;
    an_queue.push_back(record);
    fault_map[tile] = status;
    if (cycle + delay > last_notice_cycle) last_notice_cycle = cycle + delay;
    ref_valid = 1'b0;
  endfunction

  // core reset entry: the compute engine and the router input restart with the core
  function automatic void enter_core_reset();
    bit lost;
    lost = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (send_flit[c] != 0) begin
        packets[send_q[c][0]].fate = FATE_LOST;
        packets[send_q[c][0]].may_lose = 1'b1;
        may_lose_dest[packets[send_q[c][0]].dest] = 1'b1;
        void'(send_q[c].pop_front());
        send_flit[c] = 0;
        lost = 1'b1;
      end
      // a head granted in the last cycles before the reset takes a sequence number and never reaches the link
      while (accepted_q[c].size() != 0) begin
        packets[accepted_q[c][0]].may_lose = 1'b1;
        packets[accepted_q[c][0]].may_drop = 1'b1;
        may_lose_dest[packets[accepted_q[c][0]].dest] = 1'b1;
        void'(accepted_q[c].pop_front());
        lost = 1'b1;
      end
      link_open[c] = 1'b0;
      credit_due[c].delete();
      router_free[c] = 0;
      next_slot[c] = -1;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[c][s] = 1'b0;
        slot_complete[c][s] = 1'b0;
      end
    end
    foreach (packets[i]) begin
      if ((packets[i].fate == FATE_SENT || packets[i].fate == FATE_ACCEPTED) && !packets[i].may_lose) begin
        packets[i].may_lose = 1'b1;
        may_lose_dest[packets[i].dest] = 1'b1;
        lost = 1'b1;
      end
    end
    foreach (packets[i]) begin
      if (packets[i].fate != FATE_DELIVERED && may_lose_dest[packets[i].dest]) packets[i].may_lose = 1'b1;
    end
    if (lost) begin
      if (expect_clean_reset) fail("packets were still in the port at a core reset after a drain");
      counts_exact = 1'b0;
      for (int t = 0; t < TILES; t++) seq_known[t] = 1'b0;
    end
    expect_clean_reset = 1'b0;
    settled_since_reset = 1'b0;
    early_drop_reported = 1'b0;
    outstanding = 0;
    dropped_count = 0;
    framing_count = 0;
    retransmit_count = 0;
    ref_valid = 1'b0;
    ws_beat_known = 1'b0;
  endfunction

  function automatic void leave_core_reset();
    core_tile = cfg_tile[9:0];
    core_credit = cfg_credit;
    tile_check_after = cycle + 1;
    cycle_zero = cycle;
    for (int c = 0; c < CLASSES; c++) begin
      router_free[c] = int'(core_credit[8 * c +: 6]);
      class_flits[c] = 0;
    end

    // the credit word is judged from the flits sent, so the router takes whatever the port sends
    if (credit_probe) for (int c = 0; c < CLASSES; c++) router_free[c] = 63;
  endfunction

  // router link monitor, tracker view and fabric entry
  function automatic int oldest_span();
    longint oldest;
    oldest = new_index;
    for (int c = 0; c < CLASSES; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[c][s] && slot_span[c][s] < oldest) oldest = slot_span[c][s];
      end
    end
    return int'(new_index - oldest);
  endfunction

  function automatic void start_packet(input int c);
    int id;
    int prev;
    int candidate;
    int endpoint;
    int span;
    bit replay;
    bit crossed;
    bit malformed;
    int receiver_key;
    logic [7:0] receiver_next;
    logic [63:0] route;
    route = dut_rt_route;
    id = -1;
    replay = 1'b0;
    prev = slot_id[c][dut_rt_slot];
    if (prev >= 0) begin
      if (packets[prev].seq == dut_rt_seq && packets[prev].data[255:0] == dut_rt_data
          && packets[prev].fate != FATE_ACCEPTED && packets[prev].fate != FATE_QUEUED) begin
        replay = 1'b1;
        id = prev;
      end
    end
    if (!replay) begin
      while (accepted_q[c].size() != 0) begin
        candidate = accepted_q[c].pop_front();
        if (packets[candidate].data[255:0] == dut_rt_data) begin
          id = candidate;
          break;
        end
        if (packets[candidate].may_drop) begin
        end else if (packets[candidate].before_commit) begin
          early_drops++;
          if (!early_drop_reported)
            fail($sformatf("class %0d packet %0d to tile %0d, accepted before the first commit after reset, is dropped",
                           c, candidate, packets[candidate].dest));
          early_drop_reported = 1'b1;
        end else begin
          fail($sformatf("class %0d packet %0d to tile %0d never reached the link and had a route",
                         c, candidate, packets[candidate].dest));
        end
        packets[candidate].fate = FATE_DROPPED;
        dropped_count++;
      end
      if (id < 0) fail($sformatf("class %0d head matches no accepted packet", c));
    end

    if (!route[63]) fail($sformatf("class %0d head carries an invalid route", c));
    if (cycle >= tile_check_after && dut_rt_src != core_tile)
      fail($sformatf("rt_src %0d, TILE core copy %0d", dut_rt_src, core_tile));
    endpoint = walk_route(dut_rt_src, route, 1'b0, crossed, malformed);
    if (malformed) fail($sformatf("malformed route %016h from tile %0d", route, dut_rt_src));
    if (id >= 0 && endpoint != int'(packets[id].dest))
      fail($sformatf("route %016h from tile %0d ends at %0d, destination %0d", route, dut_rt_src,
                     endpoint, packets[id].dest));
    if (ref_valid && route[59:52] == ref_epoch && dut_rt_src == core_tile && id >= 0) begin
      void'(walk_route(dut_rt_src, route, 1'b1, crossed, malformed));
      if (crossed) fail($sformatf("route %016h crosses a faulty link", route));
      if (!ref_route[packets[id].dest][63])
        fail($sformatf("route %016h to tile %0d, which has no route of seven segments", route, packets[id].dest));
    end
    if (window_on) begin
      if (!window_epoch_set) window_epoch = route[59:52];
      window_epoch_set = 1'b1;
      if (route[59:52] != window_epoch) window_ok = 1'b0;
    end

    if (replay) begin
      retransmit_count++;
      if (packets[id].replays != 3'd7) packets[id].replays++;
    end else if (id >= 0) begin
      if (route[51]) begin
        sync_seen_count++;
        if (!resync_allowed[packets[id].dest])
          fail($sformatf("sync bit on a head to tile %0d, which was never abandoned", packets[id].dest));
        resync_required[packets[id].dest] = 1'b0;
        // packets made from here on are owed delivery again
        if (abandon_expected[packets[id].dest] && !may_drop_dest[packets[id].dest]) begin
          abandon_expected[packets[id].dest] = 1'b0;
          may_lose_dest[packets[id].dest] = 1'b0;
          packets[id].may_lose = 1'b0;
        end
      end else if (resync_required[packets[id].dest]) begin
        fail($sformatf("first head to tile %0d after its abandonment lacks the sync bit", packets[id].dest));
        resync_required[packets[id].dest] = 1'b0;
      end
      if (window_watch) begin
        receiver_key = int'(dut_rt_src) * TILES + int'(packets[id].dest);
        receiver_next = rx_next.exists(receiver_key) ? rx_next[receiver_key] : 8'd0;
        if (8'(dut_rt_seq - receiver_next) >= 8'd128) begin
          window_escapes++;
          $display("cycle %0d: head to tile %0d carries sequence %0d, its receiver expects %0d", cycle,
                   packets[id].dest, dut_rt_seq, receiver_next);
        end
      end
      if (seq_known[packets[id].dest] && dut_rt_seq != seq_next[packets[id].dest])
        fail($sformatf("sequence %0d to tile %0d, expected %0d", dut_rt_seq, packets[id].dest,
                       seq_next[packets[id].dest]));
      seq_next[packets[id].dest] = dut_rt_seq + 8'd1;
      seq_known[packets[id].dest] = 1'b1;
      if (next_slot[c] >= 0 && int'(dut_rt_slot) != next_slot[c])
        fail($sformatf("class %0d took slot %0d, next in order is %0d", c, dut_rt_slot, next_slot[c]));
      next_slot[c] = (int'(dut_rt_slot) + 1) % SLOTS;
      if (slot_valid[c][dut_rt_slot]) begin
        if (!abandon_possible) fail($sformatf("class %0d slot %0d reused while outstanding", c, dut_rt_slot));
      end else begin
        outstanding++;
      end
      if (slot_id[c][dut_rt_slot] >= 0 && stale_ack_next > 0 && packets[slot_id[c][dut_rt_slot]].fate == FATE_DELIVERED) begin
        packets[id].lose_first = 1'b1;
        packets[id].stale_ack = 1'b1;
        stale_ack_next--;
      end
      if (lose_next_new > 0) begin
        packets[id].lose_first = 1'b1;
        lose_next_new--;
      end
      if (lose_at_slot[c][dut_rt_slot]) begin
        packets[id].lose_first = 1'b1;
        lose_at_slot[c][dut_rt_slot] = 1'b0;
        lost_at_slot[c][dut_rt_slot] = id;
      end
      slot_valid[c][dut_rt_slot] = 1'b1;
      slot_complete[c][dut_rt_slot] = 1'b0;
      slot_span[c][dut_rt_slot] = new_index;
      new_index++;
      if (!abandon_possible) begin
        span = oldest_span();
        if (span > 127) fail($sformatf("sequence span of %0d packets in flight", span));
        if (span > max_span) begin
          max_span = span;
          outstanding_at_span = outstanding;
        end
        if (outstanding > 127) fail($sformatf("%0d packets outstanding", outstanding));
        if (outstanding > max_outstanding) max_outstanding = outstanding;
      end
      packets[id].fate = FATE_SENT;
      packets[id].seq = dut_rt_seq;
      packets[id].slot = dut_rt_slot;
      packets[id].src = dut_rt_src;
      packets[id].link_cycle = 32'(cycle);
      if (packets[id].latency_probe) begin
        idle_latency_samples++;
        if (int'(cycle - longint'(packets[id].accept_cycle)) > idle_latency_max)
          idle_latency_max = int'(cycle - longint'(packets[id].accept_cycle));
        if (cycle - longint'(packets[id].accept_cycle) != 5)
          fail($sformatf("idle head latency %0d cycles, specification 5",
                         cycle - longint'(packets[id].accept_cycle)));
      end
      slot_id[c][dut_rt_slot] = id;
      last_new_head_cycle[c] = cycle;
    end
    link_open[c] = 1'b1;
    link_id[c] = id;
    link_flit[c] = 0;
    link_replay[c] = replay;
    link_seq[c] = dut_rt_seq;
    link_slot[c] = dut_rt_slot;
    link_src[c] = dut_rt_src;
    link_sync[c] = route[51];
    link_dest[c] = (id >= 0) ? packets[id].dest : 10'(endpoint);
  endfunction

  function automatic void fabric_accept(input int c);
    transit_t item;
    int endpoint;
    int id;
    int bit_index;
    int wrong;
    bit lose;
    bit corrupt;
    id = link_id[c];
    item = '0;
    item.id = 32'(id);
    item.data = link_data[c];
    item.crc = dut_rt_crc;
    item.src = link_src[c];
    item.seq = link_seq[c];
    item.slot = link_slot[c];
    item.tc = 2'(c);
    item.len = 3'(link_flit[c]);
    item.sync = link_sync[c];
    lose = 1'b0;
    endpoint = int'(link_dest[c]);
    if (link_crossed_fault(c)) lose = 1'b1;
    if (id >= 0 && packets[id].lose_first && !link_replay[c]) begin
      lose = 1'b1;
      if (packets[id].stale_ack) schedule_stale_ack(c);
    end
    if (blackhole[endpoint]) lose = 1'b1;
    if (lose_copies[endpoint] > 0) begin
      lose = 1'b1;
      lose_copies[endpoint]--;
    end
    if ($urandom_range(99) < loss_pct) lose = 1'b1;
    if (lose) begin
      expect_abandon(id);
      fabric_losses++;
      return;
    end
    corrupt = $urandom_range(99) < corrupt_pct;
    if (id >= 0 && packets[id].corrupt_first && !link_replay[c]) corrupt = 1'b1;
    if (corrupt) begin
      bit_index = int'($urandom_range(int'(item.len) * 256 - 1));
      item.data[bit_index] = ~item.data[bit_index];
      item.corrupted = 1'b1;
      corrupt_count++;
    end
    if (misroute_next > 0 || $urandom_range(99) < misroute_pct) begin
      wrong = -1;
      while (wrong < 0) wrong = neighbour(endpoint, int'($urandom_range(3)));
      endpoint = wrong;
      item.misrouted = 1'b1;
      misroute_count++;
      if (misroute_next > 0) misroute_next--;
    end
    if (item.corrupted || item.misrouted) expect_abandon(id);
    item.endpoint = 10'(endpoint);
    item.due = 32'(cycle + $urandom_range(fabric_delay_max[c], fabric_delay_min[c]));
    if (longint'(item.due) < class_last_due[c]) item.due = 32'(class_last_due[c]);
    class_last_due[c] = longint'(item.due);
    transit.push_back(item);
  endfunction

  // a route built before a fault notice may cross a link that has failed since
  function automatic bit link_crossed_fault(input int c);
    bit crossed;
    bit malformed;
    void'(walk_route(link_src[c], link_route[c], 1'b0, crossed, malformed));
    return crossed || malformed;
  endfunction

  function automatic void schedule_stale_ack(input int c);
    an_record_t record;
    int id;
    int prev;
    id = link_id[c];
    prev = -1;
    for (int i = id - 1; i >= 0; i--) begin
      if (packets[i].tc == 2'(c) && packets[i].slot == link_slot[c] && packets[i].fate == FATE_DELIVERED) begin
        prev = i;
        break;
      end
    end
    if (prev < 0) return;
    record = '0;
    record.due = 32'(cycle + 5);
    record.kind = 2'd0;
    record.tc = 2'(c);
    record.slot = link_slot[c];
    record.seq = packets[prev].seq;
    record.tile = packets[prev].dest;
    an_queue.push_back(record);
    stale_ack_count++;
  endfunction

  function automatic void monitor_link();
    int c;
    int id;
    int k;
    logic [31:0] expected_crc;
    if (!compare_core) return;
    if (!dut_rt_valid) begin
      if ((dut_rt_tc != 0 || dut_rt_head || dut_rt_tail || dut_rt_route != 0 || dut_rt_src != 0
          || dut_rt_seq != 0 || dut_rt_slot != 0 || dut_rt_data != 0 || dut_rt_crc != 0))
        fail("rt_ outputs are not zero without rt_valid");
      return;
    end
    c = int'(dut_rt_tc);
    last_link_cycle = cycle;
    class_flits[c]++;
    if (core_cycle < 0) fail("flit on the router link while the core is in reset");
    if (router_free[c] <= 0) fail($sformatf("class %0d flit sent without router credit", c));
    else router_free[c]--;
    credit_due[c].push_back(cycle + $urandom_range(credit_delay_max, credit_delay_min));
    if (dut_rt_head) begin
      if (link_open[c]) fail($sformatf("class %0d head inside an open packet", c));
      link_route[c] = dut_rt_route;
      start_packet(c);
    end else begin
      if (!link_open[c]) begin
        fail($sformatf("class %0d body flit without a head", c));
        return;
      end
      if (dut_rt_route != 64'd0) fail("rt_route is not zero on a body flit");
      if (dut_rt_slot != link_slot[c] || dut_rt_seq != link_seq[c] || dut_rt_src != link_src[c])
        fail($sformatf("class %0d slot, sequence or source changes inside a packet", c));
    end
    k = link_flit[c];
    id = link_id[c];
    if (k >= 4) begin
      fail($sformatf("class %0d packet longer than four flits", c));
      return;
    end
    if (id >= 0 && dut_rt_data != packets[id].data[k * 256 +: 256])
      fail($sformatf("class %0d flit %0d payload differs from the accepted flit", c, k));
    link_data[c][k * 256 +: 256] = dut_rt_data;
    link_flit[c] = k + 1;
    if (!dut_rt_tail) begin
      if (dut_rt_crc != 32'd0) fail("rt_crc is not zero on a flit that is not a tail");
      return;
    end
    if (id >= 0 && link_flit[c] != int'(packets[id].len))
      fail($sformatf("class %0d packet of %0d flits sent as %0d", c, packets[id].len, link_flit[c]));
    expected_crc = packet_crc(link_sync[c], 2'(c), link_slot[c], link_seq[c], link_src[c], link_dest[c],
                              link_data[c], link_flit[c]);
    if (expected_crc != dut_rt_crc)
      fail($sformatf("class %0d CRC %08h, expected %08h", c, dut_rt_crc, expected_crc));
    if (!link_replay[c] && id >= 0) slot_complete[c][link_slot[c]] = 1'b1;
    fabric_accept(c);
    link_open[c] = 1'b0;
  endfunction

  // receivers
  function automatic void deliver_one(input int key);
    int id;
    id = rx_held[key * 256 + int'(rx_next[key])];
    rx_held.delete(key * 256 + int'(rx_next[key]));
    if (id < 0) return;
    if (packets[id].fate == FATE_DELIVERED) fail($sformatf("packet %0d delivered twice", id));
    if (int'(packets[id].dest) != key % TILES)
      fail($sformatf("packet %0d for tile %0d delivered at %0d", id, packets[id].dest, key % TILES));
    packets[id].fate = FATE_DELIVERED;
    delivered_total++;
  endfunction

  function automatic void deliver_in_order(input int key);
    while (rx_held.exists(key * 256 + int'(rx_next[key]))) begin
      deliver_one(key);
      rx_next[key] = rx_next[key] + 8'd1;
    end
  endfunction

  function automatic void receive(input transit_t item);
    logic [31:0] crc;
    int key;
    logic [7:0] distance;
    crc = packet_crc(item.sync, item.tc, item.slot, item.seq, item.src, item.endpoint, item.data, int'(item.len));
    if (crc != item.crc) begin
      if (!item.corrupted && !item.misrouted) fail("CRC fails at the destination");
      if (item.misrouted) wrong_tile_nacks++;
      nack_count++;
      push_ack(1, item, int'(item.endpoint));
      return;
    end
    if (item.misrouted) fail($sformatf("packet misdelivered to tile %0d passes the CRC", item.endpoint));
    key = int'(item.src) * TILES + int'(item.endpoint);
    if (!rx_next.exists(key)) rx_next[key] = 8'd0;
    distance = item.seq - rx_next[key];
    if (item.sync && distance != 8'd0 && distance < 8'd128) begin
      while (rx_next[key] != item.seq) begin
        if (rx_held.exists(key * 256 + int'(rx_next[key]))) deliver_one(key);
        rx_next[key] = rx_next[key] + 8'd1;
      end
    end
    distance = item.seq - rx_next[key];
    if (distance < 8'd128) begin
      if (distance != 8'd0) reorder_count++;
      rx_held[key * 256 + int'(item.seq)] = int'(item.id);
      push_ack(0, item, int'(item.endpoint));
      deliver_in_order(key);
    end else begin
      push_ack(0, item, int'(item.endpoint));
    end
  endfunction

  function automatic void run_fabric();
    int i;
    i = 0;
    while (i < transit.size()) begin
      if (longint'(transit[i].due) <= cycle) begin
        receive(transit[i]);
        transit.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // ack and notice stream, one record per cycle
  function automatic void drive_an();
    an_record_t record;
    int pick;
    int id;
    pick = -1;
    for (int i = 0; i < an_queue.size(); i++) begin
      if (longint'(an_queue[i].due) <= cycle) begin
        pick = i;
        break;
      end
    end
    an_valid = 1'b0;
    an_type = 2'($urandom_range(3));
    an_tc = 2'($urandom_range(3));
    an_slot = 6'($urandom_range(63));
    an_seq = 8'($urandom_range(255));
    an_tile = 10'($urandom_range(1023));
    an_status = 8'($urandom_range(255));
    if (pick < 0) begin
      if ($urandom_range(99) < 2) begin
        an_valid = 1'b1;
        an_type = 2'd3;
      end
      return;
    end
    record = an_queue[pick];
    an_queue.delete(pick);
    an_valid = 1'b1;
    an_type = record.kind;
    an_tc = record.tc;
    an_slot = record.slot;
    an_seq = record.seq;
    an_tile = record.tile;
    an_status = record.status;
    if (record.kind == 2'd0 && core_cycle >= 0) begin
      id = slot_id[record.tc][record.slot];
      if (slot_valid[record.tc][record.slot] && slot_complete[record.tc][record.slot] && id >= 0
          && packets[id].dest == record.tile && packets[id].seq == record.seq) begin
        slot_valid[record.tc][record.slot] = 1'b0;
        outstanding--;
      end
    end
  endfunction

  function automatic void drive_credits();
    rt_credit = 4'b0000;
    if (core_cycle < 0) return;
    for (int c = 0; c < CLASSES; c++) begin
      if (credit_hold[c]) continue;
      if (credit_due[c].size() != 0 && credit_due[c][0] <= cycle) begin
        void'(credit_due[c].pop_front());
        rt_credit[c] = 1'b1;
        router_free[c]++;
      end
    end
  endfunction

  // compute engine
  function automatic bit port_idle_for(input int tc);
    for (int c = 0; c < CLASSES; c++) begin
      if (accepted_q[c].size() != 0) return 1'b0;
      if (link_open[c]) return 1'b0;
      if (c != tc && send_flit[c] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drive_sender();
    int candidates[$];
    int c;
    int id;
    int k;
    int len;
    bit no_last;
    for (c = 0; c < CLASSES; c++) begin
      while (gen_on[c] && send_q[c].size() < 2) begin
        len = int'($urandom_range(gen_len_max, gen_len_min));
        no_last = (len == 4) && ($urandom_range(99) < no_last_pct);
        send_q[c].push_back(make_packet(c, pick_dest(), len, no_last));
      end
    end
    ce_valid = 1'b0;
    ce_tc = 2'($urandom_range(3));
    ce_dest = 10'($urandom_range(1023));
    ce_last = 1'($urandom_range(1));
    ce_data = random_flit();
    for (c = 0; c < CLASSES; c++) begin
      if (tail_hold[c] && send_q[c].size() != 0 && send_flit[c] == int'(packets[send_q[c][0]].len) - 1) continue;
      if (compare_core && send_q[c].size() != 0 && (!ready_aware || dut_ce_ready[c])) candidates.push_back(c);
    end
    if (candidates.size() == 0) return;
    if ($urandom_range(99) >= offer_pct) return;
    c = candidates[$urandom_range(candidates.size() - 1)];
    id = send_q[c][0];
    k = send_flit[c];
    ce_valid = 1'b1;
    ce_tc = 2'(c);
    if (k == 0) ce_dest = packets[id].dest;
    ce_last = (k == int'(packets[id].len) - 1) && !packets[id].no_last;
    ce_data = packets[id].data[k * 256 +: 256];
    if (!dut_ce_ready[c]) return;
    if (k == 0) begin
      packets[id].fate = FATE_ACCEPTED;
      packets[id].accept_cycle = 32'(cycle);
      packets[id].before_commit = !settled_since_reset;
      packets[id].latency_probe = latency_run && port_idle_for(c) && router_free[c] > 0 && ref_valid
                                  && ref_route[packets[id].dest][63] && core_cycle > 0;
      accepted_q[c].push_back(id);

      // the nack goes out in the next cycle, so that an idle port compares it in the cycle of this head's grant
      if (id == stale_nack_packet) begin
        stale_nack_record.due = 32'(cycle + 1);
        an_queue.push_front(stale_nack_record);
      end
    end
    if (k == int'(packets[id].len) - 1) begin
      if (packets[id].no_last) framing_count++;
      void'(send_q[c].pop_front());
      send_flit[c] = 0;
    end else begin
      send_flit[c] = k + 1;
    end
  endfunction

  // weight stream
  function automatic void drive_weights();
    bit expected_valid;
    if (core_cycle < 0) ws_quiet = 0;
    else if (ws_quiet < 1000) ws_quiet++;
    expected_valid = ws_valid_hist[1];
    if (compare_core && ws_quiet > 3) begin
      if (dut_wso_valid != expected_valid)
        fail($sformatf("wso_valid %0d, the beat two cycles earlier had valid %0d", dut_wso_valid, expected_valid));
      if (expected_valid) begin
        if (dut_wso_data != ws_data_hist[1]) fail("wso_data differs from the beat two cycles earlier");
        ws_last_beat = ws_data_hist[1];
        ws_beat_known = 1'b1;
        ws_beats_checked++;
      end else if (ws_beat_known && dut_wso_data != ws_last_beat) begin
        fail("wso_data does not hold the last beat");
      end
    end else if (core_cycle < 0) begin
      if (compare_core && dut_wso_valid) fail("wso_valid while the core is in reset");
      ws_beat_known = 1'b0;
    end
    if (compare_core && core_cycle >= 0 && dut_wso_valid) ws_seen = 1'b1;
    wsi_data = {random_flit(), random_flit()};
    case (ws_mode)
      1: wsi_valid = $urandom_range(99) < ws_pct;
      2: wsi_valid = (ws_script.size() != 0) ? ws_script.pop_front() : 1'b0;
      default: wsi_valid = 1'b0;
    endcase
    ws_valid_hist[1] = ws_valid_hist[0];
    ws_data_hist[1] = ws_data_hist[0];
    ws_valid_hist[0] = wsi_valid;
    ws_data_hist[0] = wsi_data;
  endfunction

  // saturated window
  function automatic void measure_window();
    if (!window_on) return;
    window_cycles++;
    if (dut_rt_valid) window_flits++;
    for (int c = 0; c < CLASSES; c++) begin
      if (!window_class_mask[c]) continue;
      if (send_q[c].size() == 0 && accepted_q[c].size() == 0) window_ok = 1'b0;
      if (router_free[c] < 4) window_ok = 1'b0;
    end
  endfunction

  // one bench cycle, in the middle of each clk period
  always @(negedge clk) begin
    if (!core_sync3) begin
      if (core_was_running) enter_core_reset();
      core_was_running = 1'b0;
      core_cycle = -1;
    end else begin
      if (!core_was_running) leave_core_reset();
      core_was_running = 1'b1;
      core_cycle++;
    end
    if (compare_core) compare_core_outputs();
    monitor_link();
    drive_credits();
    run_fabric();
    drive_an();
    drive_sender();
    drive_weights();
    measure_window();
  end

  // watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("ERROR watchdog: %s still running after %0d cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit error,
                            output bit aborted);
    int waited;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = strb;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #2.0;
      if (!apb_presetn || !apb_sync2) begin
        aborted = 1'b1;
        break;
      end
      if (dut_apb_pready) begin
        rdata = dut_apb_prdata;
        error = dut_apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %03h never completes", addr));
        aborted = 1'b1;
        break;
      end
      @(negedge apb_pclk);
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom_range(4095));
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom_range(15));
  endtask

  function automatic logic [31:0] merge_strobe(input logic [31:0] old_value, input logic [31:0] value,
                                               input logic [3:0] strb);
    for (int b = 0; b < 4; b++) if (strb[b]) old_value[8 * b +: 8] = value[8 * b +: 8];
    return old_value;
  endfunction

  function automatic bit is_config(input logic [11:0] addr);
    return addr == ADDR_TILE || addr == ADDR_CREDIT || addr == ADDR_TIMEOUT || addr == ADDR_RETRY;
  endfunction

  task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [9:0] old_tile;
    apb_access(1'b1, addr, value, strb, rdata, error, aborted);
    if (aborted) return;
    if (error) fail($sformatf("write to %03h completes with pslverr", addr));
    if (!is_config(addr)) return;
    case (addr)
      ADDR_TILE: cfg_tile = merge_strobe(cfg_tile, value, strb) & 32'h3FF;
      ADDR_CREDIT: cfg_credit = merge_strobe(cfg_credit, value, strb) & 32'h3F3F3F3F;
      ADDR_TIMEOUT: cfg_timeout = merge_strobe(cfg_timeout, value, strb) & 32'hF;
      default: cfg_retry = merge_strobe(cfg_retry, value, strb) & 32'h7;
    endcase
    old_tile = core_tile;
    core_tile = cfg_tile[9:0];
    core_credit = cfg_credit;
    tile_check_after = cycle + 40;
    if (core_tile != old_tile) ref_valid = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    reg_write_strobe(addr, value, 4'hF);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, 32'd0, 4'h0, value, error, aborted);
    if (aborted) fail($sformatf("read of %03h aborted", addr));
    if (error) fail($sformatf("read of %03h completes with pslverr", addr));
  endtask

  task automatic command(input logic [31:0] bits);
    reg_write(ADDR_CMD, bits);
    if (bits == CMD_INIT) begin
      for (int t = 0; t < TILES; t++) begin
        fault_map[t] = 8'h00;
        seq_next[t] = 8'd0;
        seq_known[t] = 1'b1;
      end
      rx_next.delete();
      rx_held.delete();
    end
    if (bits == CMD_INIT || bits == CMD_RECOMPUTE) ref_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // resets
  task automatic core_reset(input real length_ns);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    #1.1;
    apb_presetn = 1'b0;
    #(length_ns);
    apb_presetn = 1'b1;
    cfg_tile = 32'd0;
    cfg_credit = 32'h10101010;
    cfg_timeout = 32'd15;
    cfg_retry = 32'd7;
  endtask

  task automatic wait_core_running();
    wait (core_cycle >= 0);
    wait (apb_sync2 == 1'b1);
    repeat (6) @(posedge apb_pclk);
  endtask

  // waits until no search runs or is pending, then takes the table as reference
  task automatic settle_routes();
    logic [31:0] status;
    logic [31:0] again;
    logic [31:0] measured;
    int guard;
    guard = 0;
    wait (cycle > last_notice_cycle + 200);
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_ROUTES] && !status[STATUS_SEARCHING] && !status[STATUS_INIT_BUSY]) begin
        wait_cycles(60);
        reg_read(ADDR_STATUS, again);
        if (again[15:8] == status[15:8] && !again[STATUS_SEARCHING]) break;
      end
      guard++;
      if (guard > 1000) begin
        fail("the path tables never settle");
        return;
      end
      wait_cycles(100);
    end
    for (int t = 0; t < TILES; t++) ref_map[t] = fault_map[t];
    compute_routes(int'(core_tile));
    compute_reach(int'(core_tile));
    ref_epoch = status[15:8];
    reg_read(ADDR_SEARCH_CYCLES, measured);
    if (int'(measured[15:0]) != ref_cycles)
      fail($sformatf("%sSEARCH_CYCLES %0d, the search from tile %0d takes %0d", settle_rule, measured[15:0], core_tile,
                     ref_cycles));
    if (ref_cycles > 8529) fail($sformatf("search of %0d cycles exceeds 8529", ref_cycles));
    if (int'(measured[15:0]) > max_search_cycles) max_search_cycles = int'(measured[15:0]);
    ref_valid = 1'b1;
    settled_since_reset = 1'b1;
    $display("cycle %0d: epoch %0d settled, source %0d, search %0d cycles", cycle, ref_epoch, core_tile,
             measured[15:0]);
  endtask

  task automatic power_up(input int tile);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #103.1;
    apb_presetn = 1'b1;
    wait (apb_sync2 == 1'b1);
    repeat (2) @(posedge apb_pclk);
    if (tile != 0) reg_write(ADDR_TILE, 32'(tile));
    #0.7;
    rst_n = 1'b1;
    wait_core_running();
    command(CMD_INIT);
    settle_routes();
    new_pool(8);
  endtask

  bit traffic_stuck = 1'b0;

  function automatic bit only_droppable_staged();
    if (send_q[0].size() + send_q[1].size() + send_q[2].size() + send_q[3].size() != 0) return 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (link_open[c]) return 1'b0;
      foreach (accepted_q[c][i]) if (!packets[accepted_q[c][i]].may_drop) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit status_settled(input logic [31:0] status);
    return status[STATUS_ROUTES] && !status[STATUS_SEARCHING] && !status[STATUS_INIT_BUSY]
           && !status[STATUS_DRAINING] && status[STATUS_IDLE] && status[23:16] == 8'd0;
  endfunction

  // A dropped packet shows only in DROPPED, so the bench retires it when a later head of its class
  // reaches the link. The last packets of a class have no later head and are retired once the port is idle.
  task automatic retire_trailing_drops();
    logic [31:0] status;
    logic [31:0] again;
    int staged;
    staged = accepted_q[0].size() + accepted_q[1].size() + accepted_q[2].size() + accepted_q[3].size();
    reg_read(ADDR_STATUS, status);
    if (!status_settled(status)) return;
    wait_cycles(16);
    reg_read(ADDR_STATUS, again);
    if (!status_settled(again) || again[15:8] != status[15:8]) return;
    if (!only_droppable_staged()) return;
    if (accepted_q[0].size() + accepted_q[1].size() + accepted_q[2].size() + accepted_q[3].size() != staged) return;
    for (int c = 0; c < CLASSES; c++) begin
      while (accepted_q[c].size() != 0) begin
        packets[accepted_q[c][0]].fate = FATE_DROPPED;
        dropped_count++;
        void'(accepted_q[c].pop_front());
      end
    end
  endtask

  task automatic stop_traffic();
    int guard;
    if (traffic_stuck) return;
    for (int c = 0; c < CLASSES; c++) gen_on[c] = 1'b0;
    guard = 0;
    while (send_q[0].size() + send_q[1].size() + send_q[2].size() + send_q[3].size() != 0
           || accepted_q[0].size() + accepted_q[1].size() + accepted_q[2].size() + accepted_q[3].size() != 0
           || link_open[0] || link_open[1] || link_open[2] || link_open[3]) begin
      if (only_droppable_staged()) begin
        retire_trailing_drops();
        if (accepted_q[0].size() + accepted_q[1].size() + accepted_q[2].size() + accepted_q[3].size() == 0) break;
      end
      wait_cycles(20);
      guard++;
      if (guard > 400) begin
        fail("traffic never drains from the compute engine");
        traffic_stuck = 1'b1;
        for (int c = 0; c < CLASSES; c++)
          $display("class %0d: %0d waiting, %0d staged, link open %0d, router credit %0d, last new head %0d", c,
                   send_q[c].size(), accepted_q[c].size(), link_open[c], router_free[c], last_new_head_cycle[c]);
        return;
      end
    end
  endtask

  task automatic wait_port_idle();
    logic [31:0] status;
    int guard;
    guard = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_IDLE] && status[23:16] == 8'd0) break;
      guard++;
      if (guard > 200) begin
        fail($sformatf("the port never becomes idle, STATUS %08h", status));
        return;
      end
      wait_cycles(200);
    end
  endtask

  task automatic quiesce();
    loss_pct = 0;
    corrupt_pct = 0;
    misroute_pct = 0;
    ack_loss_pct = 0;
    for (int t = 0; t < TILES; t++) blackhole[t] = 1'b0;
    for (int c = 0; c < CLASSES; c++) credit_hold[c] = 1'b0;
    stop_traffic();
    if (traffic_stuck) return;
    wait_port_idle();
    wait (transit.size() == 0);
    wait_cycles(60);
  endtask

  task automatic finish_run();
    logic [31:0] value;
    int accepted;
    int delivered;
    int dropped;
    int lost;
    int held_behind_gap;
    quiesce();
    held_behind_gap = 0;
    accepted = 0;
    delivered = 0;
    dropped = 0;
    lost = 0;
    foreach (packets[i]) begin
      case (packets[i].fate)
        FATE_QUEUED: ;
        FATE_ACCEPTED: begin
          accepted++;
          if (packets[i].may_drop) begin
            packets[i].fate = FATE_DROPPED;
            dropped++;
            dropped_count++;
          end else begin
            fail($sformatf("packet %0d to tile %0d was accepted and never sent", i, packets[i].dest));
          end
        end
        FATE_SENT: begin
          accepted++;
          lost++;
          if (!packets[i].may_lose)
            fail($sformatf("packet %0d (class %0d slot %0d sequence %0d) to tile %0d never delivered", i,
                           packets[i].tc, packets[i].slot, packets[i].seq, packets[i].dest));
        end
        FATE_DELIVERED: begin
          accepted++;
          delivered++;
        end
        FATE_DROPPED: begin
          accepted++;
          dropped++;
        end
        default: begin
          accepted++;
          lost++;
        end
      endcase
    end
    $display("packets accepted %0d, delivered %0d, dropped %0d, lost or abandoned %0d", accepted, delivered,
             dropped, lost);

    // held behind the gap of an abandonment that found the resync list full
    foreach (rx_held[key]) begin
      if (rx_held[key] >= 0 && packets[rx_held[key]].fate == FATE_SENT
          && abandon_expected[packets[rx_held[key]].dest])
        held_behind_gap++;
    end
    if (held_behind_gap != 0) begin
      reg_read(ADDR_STATUS, value);
      $display("%0d packets held behind an abandonment without a sync packet", held_behind_gap);
      if (!value[STATUS_RESYNC_LOST])
        fail($sformatf("%0d packets held behind an abandonment that sent no sync packet, RESYNC_LOST clear",
                       held_behind_gap));
    end
    if (early_drops != 0) $display("%0d packets accepted before the first commit after a reset were dropped", early_drops);
    $display("fabric losses %0d, corruptions %0d, misroutes %0d, nacks %0d, replays %0d, reordered %0d",
             fabric_losses, corrupt_count, misroute_count, nack_count, retransmit_count, reorder_count);
    if (counts_exact) begin
      reg_read(ADDR_DROPPED, value);
      if (value[15:0] != 16'(dropped_count)) fail($sformatf("DROPPED %0d, the bench saw %0d", value[15:0], dropped_count));
      reg_read(ADDR_FRAMING, value);
      if (value[15:0] != 16'(framing_count)) fail($sformatf("FRAMING %0d, the bench sent %0d", value[15:0], framing_count));
      reg_read(ADDR_RETRANSMITTED, value);
      if (value[15:0] != 16'(retransmit_count))
        fail($sformatf("RETRANSMITTED %0d, the bench saw %0d", value[15:0], retransmit_count));
    end
    if (max_search_cycles > 0) $display("FIGURE recompute_cycles %0d", max_search_cycles);
  endtask

  // traffic settings
  task automatic set_fabric_delay(input int low, input int high);
    for (int c = 0; c < CLASSES; c++) begin
      fabric_delay_min[c] = low;
      fabric_delay_max[c] = high;
    end
  endtask

  task automatic traffic(input bit on, input int mask);
    for (int c = 0; c < CLASSES; c++) gen_on[c] = on && mask[c];
  endtask

  task automatic run_window(input int mask, input int length, output real rate);
    window_class_mask = mask;
    window_ok = 1'b1;
    window_flits = 0;
    window_cycles = 0;
    window_epoch_set = 1'b0;
    window_on = 1'b1;
    wait_cycles(length);
    window_on = 1'b0;
    rate = real'(window_flits) / real'(window_cycles);
    if (!window_ok) fail("the window lost a class's flits or credit, or saw an epoch change");
  endtask

  task automatic test_workload();
    real rate;
    watchdog_cycles = 40000;
    power_up(21 + 32 * 10);
    dest_pool.delete();
    set_fabric_delay(20, 60);
    no_last_pct = 3;
    ws_mode = 1;
    traffic(1'b1, 4'hF);
    wait_cycles(800);

    run_window(4'hF, 5000, rate);
    $display("FIGURE link_flits_per_cycle %0.4f", rate);
    if (window_flits != window_cycles)
      fail($sformatf("%0d flits in %0d cycles with every class busy", window_flits, window_cycles));
    finish_run();
  endtask

  task automatic test_one_class();
    real rate;
    watchdog_cycles = 60000;
    power_up(5);
    set_fabric_delay(5, 20);
    ack_delay_min = 2;
    ack_delay_max = 8;

    // each class alone
    for (int c = 0; c < CLASSES; c++) begin
      stop_traffic();
      traffic(1'b1, 1 << c);
      wait_cycles(300);
      run_window(1 << c, 1000, rate);
      $display("class %0d alone: %0.4f flits per cycle", c, rate);
      if (window_flits != window_cycles) fail($sformatf("class %0d alone sends %0.4f flits per cycle", c, rate));
    end

    // one-flit packets on every class
    stop_traffic();
    gen_len_min = 1;
    gen_len_max = 1;
    traffic(1'b1, 4'hF);
    wait_cycles(300);
    run_window(4'hF, 2000, rate);
    $display("one-flit packets, all classes: %0.4f flits per cycle", rate);
    if (window_flits != window_cycles) fail($sformatf("one-flit packets reach %0.4f flits per cycle", rate));

    // one class of one-flit packets, so an ack arrives nearly every cycle
    stop_traffic();
    traffic(1'b1, 4'h4);
    wait_cycles(300);
    run_window(4'h4, 1500, rate);
    $display("one-flit packets, class 2 alone: %0.4f flits per cycle", rate);
    if (window_flits != window_cycles) fail($sformatf("class 2 one-flit packets reach %0.4f flits per cycle", rate));
    finish_run();
  endtask

  // h-tree of corridors to the centres of sixteen 8 x 8 blocks, which overfills the search queue
  function automatic void open_link(ref logic [7:0] plan [TILES], input int from, input int to);
    for (int dir = 0; dir < 4; dir++) if (neighbour(from, dir) == to) plan[from][dir] = 1'b0;
  endfunction

  function automatic void corridor(ref logic [7:0] plan [TILES], ref bit on_tree [TILES],
                                   input int x0, input int y0, input int x1, input int y1);
    int x;
    int y;
    int next_x;
    int next_y;
    x = x0;
    y = y0;
    while (x != x1 || y != y1) begin
      next_x = x + ((x1 > x) ? 1 : 0) - ((x1 < x) ? 1 : 0);
      next_y = y + ((y1 > y) ? 1 : 0) - ((y1 < y) ? 1 : 0);
      open_link(plan, make_tile(x, y), make_tile(next_x, next_y));
      on_tree[make_tile(next_x, next_y)] = 1'b1;
      x = next_x;
      y = next_y;
    end
  endfunction

  function automatic void build_htree(ref logic [7:0] plan [TILES], input int root_x, input int root_y);
    bit on_tree [TILES];
    int centre_x[4];
    int centre_y[4];
    int n;
    for (int t = 0; t < TILES; t++) begin
      plan[t] = 8'h0F;
      on_tree[t] = 1'b0;
    end
    on_tree[make_tile(root_x, root_y)] = 1'b1;
    n = 0;
    for (int sx = -1; sx <= 1; sx += 2) begin
      corridor(plan, on_tree, root_x, root_y, root_x + 8 * sx, root_y);
      for (int sy = -1; sy <= 1; sy += 2) begin
        corridor(plan, on_tree, root_x + 8 * sx, root_y, root_x + 8 * sx, root_y + 8 * sy);
        centre_x[n] = root_x + 8 * sx;
        centre_y[n] = root_y + 8 * sy;
        n++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int sx = -1; sx <= 1; sx += 2) begin
        corridor(plan, on_tree, centre_x[i], centre_y[i], centre_x[i] + 4 * sx, centre_y[i]);
        for (int sy = -1; sy <= 1; sy += 2) begin
          corridor(plan, on_tree, centre_x[i] + 4 * sx, centre_y[i], centre_x[i] + 4 * sx, centre_y[i] + 4 * sy);
          plan[make_tile(centre_x[i] + 4 * sx, centre_y[i] + 4 * sy)] = 8'h00;
        end
      end
    end
    for (int t = 0; t < TILES; t++) if (!on_tree[t]) plan[t] = 8'h00;
  endfunction

  task automatic test_recompute();
    logic [7:0] plan [TILES];
    logic [31:0] value;
    logic [31:0] status;
    int count;
    int quiet_tiles[$];
    int unreachable;
    int side;
    watchdog_cycles = 180000;
    power_up(make_tile(16, 17));
    new_pool(24);
    set_fabric_delay(10, 40);
    offer_pct = 40;
    traffic(1'b1, 4'hF);
    wait_cycles(300);

    // faulted mesh whose levels overfill the search queue, built while the port is empty
    stop_traffic();
    wait_port_idle();
    build_htree(plan, 16, 17);
    count = 0;
    for (int t = 0; t < TILES; t++) begin
      if (plan[t] != 8'h00) begin
        push_notice(t, plan[t], 6 * count);
        count++;
      end
    end
    $display("%0d notices build the corridor tree", count);
    settle_routes();
    if (ref_scans == 0) fail("the corridor tree should overfill the search queue");
    traffic(1'b1, 4'hF);
    wait_cycles(1000);

    // the same tree from a root one tile away defers and releases other tiles
    stop_traffic();
    wait_port_idle();
    build_htree(plan, 17, 16);
    count = 0;
    for (int t = 0; t < TILES; t++) begin
      if (plan[t] != fault_map[t]) begin
        push_notice(t, plan[t], 6 * count);
        count++;
      end
    end
    // receivers keep a sequence per source, so the new source starts on tiles it never sent to
    reg_write(ADDR_TILE, make_tile(17, 16));
    new_pool(24);
    settle_routes();
    if (ref_scans == 0) fail("the moved corridor tree should overfill the search queue");
    traffic(1'b1, 4'hF);
    wait_cycles(1000);

    // notice storm against the 16-entry FIFO
    stop_traffic();
    wait (an_queue.size() == 0);
    for (int t = 0; t < TILES && quiet_tiles.size() < 48; t++) begin
      if (fault_map[t] == 8'h00 && tile_y(t) > 26) quiet_tiles.push_back(t);
    end
    foreach (quiet_tiles[i]) push_notice(quiet_tiles[i], 8'hF0, 0);
    settle_routes();
    reg_read(ADDR_NOTICES_LOST, value);
    $display("%0d of %0d storm notices lost", value[15:0], quiet_tiles.size());
    if (value[15:0] == 16'd0 || int'(value[15:0]) > quiet_tiles.size() - 16)
      fail($sformatf("NOTICES_LOST %0d after %0d notices in a row", value[15:0], quiet_tiles.size()));
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_NOTICE_LOST]) fail("NOTICE_LOST is not set after the storm");
    command(CMD_CLEAR);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_NOTICE_LOST]) fail("CLEAR leaves NOTICE_LOST set");

    // five destinations become unreachable while packets to them are in flight, one more than the resync list holds
    set_fabric_delay(60, 120);
    abandon_possible = 1'b1;
    for (int i = 0; i < 5; i++) begin
      unreachable = make_tile(4 + 6 * i, 27 - 5 * i);
      allow_loss_to(unreachable, 1'b1);
      resync_allowed[unreachable] = 1'b1;
      for (int k = 0; k < 3; k++) dest_pool.push_back(unreachable);
    end
    traffic(1'b1, 4'hF);
    wait_cycles(500);
    for (int i = 0; i < 5; i++) begin
      unreachable = make_tile(4 + 6 * i, 27 - 5 * i);
      for (int dir = 0; dir < 4; dir++) begin
        side = neighbour(unreachable, dir);
        if (side >= 0) push_notice(side, fault_map[side] | (8'h01 << ((dir + 2) % 4)), 8 * i + 2 * dir);
      end
    end
    settle_routes();
    for (int i = 0; i < 5; i++) begin
      if (ref_route[make_tile(4 + 6 * i, 27 - 5 * i)][63]) fail("the bench search still reaches an isolated tile");
    end

    // back-to-back drops in class 0
    // Each two-flit packet moves the next head one staging position on, so four of them drop a head
    // behind a tail in every position, with its body flit staged and removed in the next cycle.
    traffic(1'b0, 4'hF);
    offer_pct = 100;
    wait (send_q[0].size() + send_q[1].size() + send_q[2].size() + send_q[3].size() == 0);
    for (int i = 0; i < 4; i++) void'(queue_packet(0, make_tile(4, 27), 2));
    wait (send_q[0].size() == 0);
    offer_pct = 40;
    traffic(1'b1, 4'hF);
    wait_cycles(3000);

    // reroute before abandonment
    check_reroute_in_search();

    // first commit under fault notices after a drained core reset
    check_commit_under_notices();

    // whole fault maps at the notice rate after start-up
    offer_pct = 100;
    map_after_init(make_tile(9, 22));
    slow_map_after_start_up(make_tile(25, 6));
    map_late_in_search(make_tile(6, 24));
    budget_after_restart();
    finish_run();
  endtask

  task automatic test_latency();
    int id;
    int guard;
    watchdog_cycles = 40000;
    latency_run = 1'b1;
    power_up(make_tile(9, 24));
    set_fabric_delay(10, 30);
    for (int i = 0; i < 48; i++) begin
      guard = 0;
      while (!port_idle_for(-1) || cycle - last_link_cycle < 12) begin
        wait_cycles(4);
        guard++;
        if (guard > 1000) begin
          fail("the port never goes idle between latency probes");
          break;
        end
      end
      id = queue_packet(i % 4, (i % 8 == 3) ? int'(core_tile) : int'($urandom_range(TILES - 1)),
                        int'($urandom_range(4, 1)));
      wait (packets[id].fate != FATE_QUEUED && packets[id].fate != FATE_ACCEPTED);
    end
    if (idle_latency_samples < 40) fail($sformatf("only %0d idle latency samples", idle_latency_samples));
    $display("FIGURE idle_head_latency_cycles %0d", idle_latency_max);
    finish_run();
  endtask

  task automatic test_retry();
    logic [31:0] value;
    logic [31:0] status;
    int targets[4];
    int ids[4];
    int lost_ids[$];
    int pair[4];
    int timeout_ids[2];
    int full_tiles[4];
    int offset;
    int nack_tile;
    int lone_tile;
    int lone_id;
    int previous;
    int stale_id;
    int nacked_id;
    int class_one_nacked_id;
    int count;
    int guard;
    int longest_gap;
    int late_tile;
    int late_ids[2];
    int late_reached;
    longint offer_cycle;
    an_record_t late_nack;
    logic [15:0] abandons;
    bit matched;
    bit paired;
    watchdog_cycles = 200000;
    power_up(300);
    reg_write(ADDR_RETRY, 7);
    reg_write(ADDR_TIMEOUT, 2);

    // losses, corruption, misrouting and cross-class reordering
    new_pool(6);
    fabric_delay_min[0] = 60;
    fabric_delay_max[0] = 90;
    fabric_delay_min[1] = 4;
    fabric_delay_max[1] = 10;
    fabric_delay_min[2] = 10;
    fabric_delay_max[2] = 120;
    fabric_delay_min[3] = 30;
    fabric_delay_max[3] = 40;
    ack_delay_min = 3;
    ack_delay_max = 30;
    loss_pct = 3;
    corrupt_pct = 2;
    misroute_pct = 1;
    ack_loss_pct = 2;
    misroute_next = 1;
    stale_ack_next = 3;
    offer_pct = 70;
    traffic(1'b1, 4'hF);
    wait_cycles(12000);
    if (misroute_count == 0 || wrong_tile_nacks == 0) fail("no misrouted packet was nacked by the wrong tile");
    if (stale_ack_count == 0) fail("no ack for an earlier use of a slot was sent");
    if (reorder_count == 0) fail("no packet arrived ahead of an older one");
    if (nack_count == 0 || retransmit_count == 0) fail("no nack or replay happened");
    quiesce();

    // nacks for newer packets while older ones to the same tile still wait for their acks
    new_pool(1);
    corrupt_pct = 3;
    ack_delay_min = 10;
    ack_delay_max = 120;
    count = nack_count;
    traffic(1'b1, 4'hF);
    wait_cycles(2000);
    if (nack_count == count) fail("no nack reached the port with one destination");
    quiesce();

    // outstanding cap with a long round trip, timeouts off
    reg_write(ADDR_TIMEOUT, 0);
    set_fabric_delay(600, 610);
    ack_delay_min = 2;
    ack_delay_max = 4;
    gen_len_min = 1;
    gen_len_max = 1;
    offer_pct = 100;
    new_pool(16);
    max_outstanding = 0;
    traffic(1'b1, 4'hF);
    wait_cycles(2500);
    $display("outstanding packets peak at %0d", max_outstanding);
    if (max_outstanding != 127) fail($sformatf("outstanding packets peak at %0d, cap 127", max_outstanding));
    quiesce();

    // acks later than the timeout, to scattered tiles, so that each slot times out on its own
    reg_write(ADDR_TIMEOUT, 1);
    set_fabric_delay(10, 20);
    ack_delay_min = 150;
    ack_delay_max = 200;
    dest_pool.delete();
    count = retransmit_count;
    traffic(1'b1, 4'hF);
    wait_cycles(800);
    if (retransmit_count == count) fail("no packet timed out behind a late ack");
    quiesce();
    ack_delay_min = 2;
    ack_delay_max = 4;
    new_pool(16);

    // replay chain at a tick, once per class
    // The nack goes out 4 cycles before the tick (core_cycle % 128 of 127), so that its trigger falls in
    // the tick, and the next head to its tile is granted in the cycle before. TIMEOUT 1 would fail that
    // new slot at this tick, and retry limit 1 turns a failed mark left on it into an abandonment.
    reg_write(ADDR_RETRY, 1);
    late_reached = 0;
    for (int c = 0; c < CLASSES; c++) begin
      late_tile = int'($urandom_range(TILES - 1));
      while (dest_used[late_tile]) late_tile = int'($urandom_range(TILES - 1));
      wait (core_cycle % 128 == 24);
      late_ids[0] = queue_packet(c, late_tile, 1);
      packets[late_ids[0]].lose_first = 1'b1;

      wait (core_cycle % 128 == 122);
      late_nack = '0;
      late_nack.due = 32'(cycle + 1);
      late_nack.kind = 2'd1;
      late_nack.tc = 2'(c);
      late_nack.slot = packets[late_ids[0]].slot;
      late_nack.seq = packets[late_ids[0]].seq;
      late_nack.tile = 10'(late_tile);
      an_queue.push_front(late_nack);

      wait (core_cycle % 128 == 123);
      offer_cycle = cycle;
      late_ids[1] = queue_packet(c, late_tile, 1);

      for (int i = 0; i < 80 && packets[late_ids[0]].replays == 0; i++) wait_cycles(1);
      if (packets[late_ids[1]].link_cycle == 32'(offer_cycle + 6) && packets[late_ids[0]].replays != 0
          && packets[late_ids[1]].seq == packets[late_ids[0]].seq + 8'd1)
        late_reached++;
    end
    reg_write(ADDR_RETRY, 7);
    $display("nack replays that meet a tick on the slot granted the cycle before: %0d", late_reached);
    if (late_reached != CLASSES)
      fail($sformatf("%0d of %0d nack replays met the tick on the slot granted the cycle before", late_reached, CLASSES));

    // span rule behind one lost packet
    reg_write(ADDR_TIMEOUT, 8);
    set_fabric_delay(10, 20);
    max_span = 0;
    lose_next_new = 1;
    traffic(1'b1, 4'hF);
    wait_cycles(1600);
    $display("sequence span peaks at %0d with %0d outstanding", max_span, outstanding_at_span);
    if (max_span != 127 || outstanding_at_span >= 100)
      fail($sformatf("span peaks at %0d with %0d outstanding", max_span, outstanding_at_span));
    quiesce();

    // one lost packet fills class 2's log
    reg_write(ADDR_TIMEOUT, 4);
    gen_len_min = 4;
    gen_len_max = 4;
    lose_next_new = 1;
    traffic(1'b1, 4'h4);
    longest_gap = 0;
    for (int i = 0; i < 150; i++) begin
      wait_cycles(10);
      if (cycle - last_new_head_cycle[2] > longest_gap) longest_gap = int'(cycle - last_new_head_cycle[2]);
    end
    $display("class 2 waited %0d cycles behind its lost packet", longest_gap);
    if (longest_gap < 100) fail("class 2 never stalled on a full log");
    if (cycle - last_new_head_cycle[2] > 50) fail("class 2 did not resume after the replay");
    quiesce();

    // lost copies in class 0 slots 8 and 22 and class 2 slots 43 and 57
    // Slots 8 and 40 differ only in bit 5 of the slot index, so slot 40's ack must arrive while slot 8
    // waits for its timeout. Each class sends to its own tile, so no other slot's chain replays slot 57.
    // Slots 22 and 43 have a tile each, so each is the failed slot of its own trigger.
    reg_write(ADDR_TIMEOUT, 3);
    set_fabric_delay(10, 20);
    ack_delay_min = 2;
    ack_delay_max = 4;
    gen_len_min = 1;
    gen_len_max = 1;
    for (int i = 0; i < 4; i++) begin
      pair[i] = int'($urandom_range(TILES - 1));
      while (dest_used[pair[i]]) pair[i] = int'($urandom_range(TILES - 1));
      dest_used[pair[i]] = 1'b1;
    end
    lose_at_slot[0][8] = 1'b1;
    lose_at_slot[2][57] = 1'b1;
    offset = (72 - next_slot[0]) % 64 + 14;
    for (int i = 0; i < offset + 20; i++) begin
      if (i == offset) timeout_ids[0] = queue_packet(0, pair[2], 1);
      else void'(queue_packet(0, pair[0], 1));
    end
    offset = (107 - next_slot[2]) % 64;
    count = (121 - next_slot[2]) % 64 + 8;
    if (count <= offset) count = offset + 1;
    for (int i = 0; i < count; i++) begin
      if (i == offset) timeout_ids[1] = queue_packet(2, pair[3], 1);
      else void'(queue_packet(2, pair[1], 1));
    end
    packets[timeout_ids[1]].lose_first = 1'b1;

    // slot 22 also loses its first replay, so that its second trigger reads the count left by its first
    lose_copies[pair[2]] = 2;
    paired = 1'b0;
    for (int i = 0; i < 1000 && !paired; i++) begin
      wait_cycles(1);
      if (lost_at_slot[0][8] >= 0 && slot_id[0][40] > lost_at_slot[0][8] && !slot_valid[0][40]) begin
        paired = 1'b1;
        if (!slot_valid[0][8] || packets[lost_at_slot[0][8]].replays != 0)
          fail("class 0 slot 8 no longer waits when slot 40 is acked");
      end
    end
    if (!paired) fail("class 0 slot 40 is never acked after slot 8 is lost");
    quiesce();
    if (lost_at_slot[0][8] < 0 || packets[lost_at_slot[0][8]].replays == 0)
      fail("class 0 slot 8 is not replayed after its timeout");
    if (lost_at_slot[2][57] < 0 || packets[lost_at_slot[2][57]].replays == 0)
      fail("class 2 slot 57 is not replayed after its timeout");
    if (packets[timeout_ids[0]].slot != 6'd22 || packets[timeout_ids[0]].replays < 3'd2)
      fail($sformatf("class 0 slot %0d, lost alone twice, is replayed %0d times", packets[timeout_ids[0]].slot,
                     packets[timeout_ids[0]].replays));
    if (packets[timeout_ids[1]].slot != 6'd43 || packets[timeout_ids[1]].replays == 0)
      fail($sformatf("class 2 slot %0d, lost alone, is not replayed after its timeout", packets[timeout_ids[1]].slot));

    // stale nack against a reused slot
    wait (an_queue.size() == 0);
    nack_tile = int'($urandom_range(TILES - 1));
    while (dest_used[nack_tile]) nack_tile = int'($urandom_range(TILES - 1));
    dest_used[nack_tile] = 1'b1;
    previous = slot_id[0][next_slot[0]];
    if (previous < 0) fail($sformatf("class 0 slot %0d has no earlier packet", next_slot[0]));
    stale_nack_record = '0;
    stale_nack_record.kind = 2'd1;
    stale_nack_record.slot = 6'(next_slot[0]);
    stale_nack_record.seq = packets[previous].seq;
    stale_nack_record.tile = packets[previous].dest;
    stale_id = queue_packet(0, nack_tile, 1);
    stale_nack_packet = stale_id;
    wait (packets[stale_id].fate != FATE_QUEUED && packets[stale_id].fate != FATE_ACCEPTED);
    stale_nack_packet = -1;

    // nack for class 0 slot 58, complete and not waiting
    count = (122 - next_slot[0]) % 64 + 1;
    for (int i = 0; i < count; i++) nacked_id = queue_packet(0, nack_tile, 1);
    packets[nacked_id].corrupt_first = 1'b1;

    // nack for class 1 slot 12
    count = (76 - next_slot[1]) % 64 + 1;
    for (int i = 0; i < count; i++) class_one_nacked_id = queue_packet(1, nack_tile, 1);
    packets[class_one_nacked_id].corrupt_first = 1'b1;
    quiesce();
    if (packets[stale_id].link_cycle != packets[stale_id].accept_cycle + 32'd5 || packets[stale_id].replays != 0)
      fail("the head that takes a slot behind its stale nack is not sent once, 5 cycles after acceptance");
    if (packets[nacked_id].slot != 6'd58 || packets[nacked_id].replays == 0)
      fail($sformatf("class 0 slot %0d is not replayed after its nack", packets[nacked_id].slot));
    if (packets[class_one_nacked_id].slot != 6'd12 || packets[class_one_nacked_id].replays == 0)
      fail($sformatf("class 1 slot %0d is not replayed after its nack", packets[class_one_nacked_id].slot));

    // four tiles abandoned together fill the resync list, while class 1 fills its tracker
    reg_write(ADDR_RETRY, 2);
    reg_write(ADDR_TIMEOUT, 2);
    gen_len_min = 1;
    gen_len_max = 4;
    abandon_possible = 1'b1;
    for (int i = 0; i < 4; i++) begin
      targets[i] = int'($urandom_range(TILES - 1));
      while (dest_used[targets[i]]) targets[i] = int'($urandom_range(TILES - 1));
      dest_used[targets[i]] = 1'b1;
      allow_loss_to(targets[i], 1'b0);
      resync_allowed[targets[i]] = 1'b1;
      blackhole[targets[i]] = 1'b1;
    end
    lost_ids.delete();
    for (int i = 0; i < 4; i++) lost_ids.push_back(queue_packet(i, targets[i], (i == 1) ? 1 : i + 1));
    for (int k = 0; k < 62; k++) lost_ids.push_back(queue_packet(1, targets[k % 4], 1));
    guard = 0;
    value = 32'd0;
    while (value[15:0] < 16'd4 && guard < 60) begin
      wait_cycles(200);
      reg_read(ADDR_ABANDONS, value);
      guard++;
    end
    if (value[15:0] != 16'd4) fail($sformatf("ABANDONS %0d, four tiles were lost", value[15:0]));
    reg_read(ADDR_ABANDON_INFO, value);
    matched = 1'b0;
    foreach (lost_ids[i]) begin
      if (value[9:0] == packets[lost_ids[i]].dest && value[17:10] == packets[lost_ids[i]].seq
          && value[19:18] == packets[lost_ids[i]].tc && value[25:20] == packets[lost_ids[i]].slot)
        matched = 1'b1;
    end
    if (!matched) fail($sformatf("ABANDON_INFO %08h names none of the lost packets", value));
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_ABANDONED]) fail("ABANDONED is not set");
    if (status[STATUS_RESYNC_LOST]) fail("RESYNC_LOST is set with four tiles in the resync list");
    command(CMD_CLEAR);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_ABANDONED]) fail("CLEAR leaves ABANDONED set");
    count = sync_seen_count;
    for (int i = 0; i < 4; i++) begin
      blackhole[targets[i]] = 1'b0;
      resync_required[targets[i]] = 1'b1;
      ids[i] = queue_packet(3 - i, targets[i], 2);
    end
    wait_cycles(400);
    for (int i = 0; i < 4; i++) begin
      if (packets[ids[i]].fate != FATE_DELIVERED)
        fail($sformatf("the packet to tile %0d after its abandonment is not delivered", targets[i]));
    end
    if (sync_seen_count - count != 4) fail($sformatf("%0d sync heads for four abandoned tiles", sync_seen_count - count));

    // lone abandonment in class 3 slot 28
    // Retry limit 0 abandons at the first timeout. Slot 28 is tracker index 220, which the pick of
    // the lowest failed slot reaches only through the upper half of its group of 16 slots.
    reg_write(ADDR_RETRY, 0);
    lone_tile = int'($urandom_range(TILES - 1));
    while (dest_used[lone_tile]) lone_tile = int'($urandom_range(TILES - 1));
    dest_used[lone_tile] = 1'b1;
    resync_allowed[lone_tile] = 1'b1;
    blackhole[lone_tile] = 1'b1;
    for (int i = 0; i < (92 - next_slot[3]) % 64; i++) void'(queue_packet(3, targets[3], 1));
    lone_id = queue_packet(3, lone_tile, 1);
    guard = 0;
    value = 32'd0;
    while (value[15:0] < 16'd5 && guard < 20) begin
      wait_cycles(100);
      reg_read(ADDR_ABANDONS, value);
      guard++;
    end
    if (value[15:0] != 16'd5) fail($sformatf("ABANDONS %0d after the lone abandonment", value[15:0]));
    reg_read(ADDR_ABANDON_INFO, value);
    if (packets[lone_id].slot != 6'd28)
      fail($sformatf("the lone lost packet took class 3 slot %0d", packets[lone_id].slot));
    if (value != {6'd0, packets[lone_id].slot, 2'd3, packets[lone_id].seq, 10'(lone_tile)})
      fail($sformatf("ABANDON_INFO %08h after the lone abandonment in class 3", value));
    blackhole[lone_tile] = 1'b0;
    resync_required[lone_tile] = 1'b1;
    void'(queue_packet(3, lone_tile, 1));

    // class 2 tracker full through two abandonments
    // The lost packets of classes 0 and 3 go out one tick interval ahead of class 2, so they alone
    // time out, at the tick that ends class 2's interval. The ack of class 2's oldest slot is held
    // back and sent in that tick, so it retires the slot in the cycle of the first abandonment, and
    // the slots behind it, acked already, start their release in the cycle of the second.
    quiesce();
    for (int i = 0; i < 4; i++) begin
      full_tiles[i] = int'($urandom_range(TILES - 1));
      while (dest_used[full_tiles[i]]) full_tiles[i] = int'($urandom_range(TILES - 1));
      dest_used[full_tiles[i]] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      allow_loss_to(full_tiles[i], 1'b0);
      resync_allowed[full_tiles[i]] = 1'b1;
      blackhole[full_tiles[i]] = 1'b1;
    end
    ack_hold_tile = full_tiles[2];
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0];
    wait (core_cycle % 128 == 2);
    ids[0] = queue_packet(0, full_tiles[0], 1);
    ids[1] = queue_packet(3, full_tiles[1], 1);
    wait (core_cycle % 128 == 64);
    wait (core_cycle % 128 == 2);
    ids[2] = queue_packet(2, full_tiles[2], 1);
    for (int i = 0; i < 71; i++) void'(queue_packet(2, full_tiles[3], 1));
    wait (core_cycle % 128 == 126);
    count = 0;
    for (int s = 0; s < SLOTS; s++) if (slot_valid[2][s]) count++;
    if (!ack_held || count != 1 || !slot_valid[2][packets[ids[2]].slot])
      fail($sformatf("class 2 holds %0d unacknowledged slots at the tick, oldest slot's ack held %0d", count, ack_held));
    held_ack.due = 32'(cycle + 1);
    an_queue.push_front(held_ack);
    ack_held = 1'b0;
    ack_hold_tile = -1;
    guard = 0;
    value = 32'(abandons);
    while (value[15:0] != abandons + 16'd2 && guard < 10) begin
      wait_cycles(100);
      reg_read(ADDR_ABANDONS, value);
      guard++;
    end
    if (value[15:0] != abandons + 16'd2)
      fail($sformatf("ABANDONS rose by %0d for two lost tiles", value[15:0] - abandons));
    reg_read(ADDR_ABANDON_INFO, value);
    if (value != {6'd0, packets[ids[1]].slot, 2'd3, packets[ids[1]].seq, 10'(full_tiles[1])})
      fail($sformatf("ABANDON_INFO %08h after the abandonment in class 3", value));
    for (int i = 0; i < 2; i++) begin
      blackhole[full_tiles[i]] = 1'b0;
      resync_required[full_tiles[i]] = 1'b1;
      void'(queue_packet(3 * i, full_tiles[i], 1));
    end

    reg_write(ADDR_RETRY, 3);
    reg_write(ADDR_TIMEOUT, 4);
    for (int i = 0; i < 4; i++) dest_pool.push_back(targets[i]);
    traffic(1'b1, 4'hF);
    wait_cycles(1000);

    // grant in the cycle of an abandonment
    check_grant_in_abandonment();

    // incomplete slots and a replay beside an abandonment
    check_held_tail();
    check_replay_beside_abandonment();
    finish_run();
  endtask

  // core-register read raced against a reset
  task automatic read_against_reset(input bit core, input real delay_ns);
    logic [31:0] value;
    bit error;
    bit aborted;
    fork
      apb_access(1'b0, ADDR_STATUS, 32'd0, 4'h0, value, error, aborted);
      begin
        #(delay_ns);
        if (core) core_reset(40.0);
        else apb_reset(40.0);
      end
    join
  endtask

  task automatic change_tile_pool();
    stop_traffic();
    new_pool(8);
  endtask

  task automatic drained_core_reset();
    logic [31:0] status;
    stop_traffic();
    command(CMD_DRAIN);
    wait_port_idle();
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_DRAINING]) fail("DRAINING is not set after DRAIN");
    expect_clean_reset = 1'b1;
    core_reset(40.0);
    wait_core_running();
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_DRAINING]) fail("a core reset leaves DRAINING set");
  endtask

  // SEARCH_CYCLES between a core reset and the first commit after it
  // The core reset clears SEARCH_CYCLES, and only a commit writes it, so a read whose snapshot is taken
  // before the first commit after the reset reads 0. STATUS is read after it: ROUTES clear there
  // places the SEARCH_CYCLES snapshot before that commit. ROUTES set leaves the check undecided, and
  // an undecided check fails.
  task automatic check_search_cycles_after_reset(input string which);
    logic [31:0] value;
    logic [31:0] status;
    reg_read(ADDR_SEARCH_CYCLES, value);
    reg_read(ADDR_STATUS, status);
    $display("cycle %0d: after %s, SEARCH_CYCLES reads %0d and then STATUS.ROUTES %0d", cycle, which,
             value[15:0], status[STATUS_ROUTES]);
    if (status[STATUS_ROUTES])
      fail($sformatf("after %s, STATUS.ROUTES reads 1 after the SEARCH_CYCLES read, so the read may follow the first commit and cannot show the reset value",
                     which));
    else if (value != 32'd0)
      fail($sformatf("SEARCH_CYCLES reads %0d after %s and before the first commit; the core reset clears it to 0 (Castine-INJ interface, Registers)",
                     value[15:0], which));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit aborted;
    int faulty_tile;
    an_record_t record;
    watchdog_cycles = 400000;
    power_up(171);
    set_fabric_delay(10, 40);
    offer_pct = 60;
    traffic(1'b1, 4'hF);
    wait_cycles(250);

    // drain, reset, traffic: sequence numbers continue
    drained_core_reset();
    check_search_cycles_after_reset("a drained core reset");
    settle_routes();
    if (core_tile != 10'd171) fail("the core reset changed the tile number");
    traffic(1'b1, 4'hF);
    wait_cycles(250);

    // core reset alone in mid-traffic, with a notice while rst_n is low
    faulty_tile = int'(core_tile) + 1;
    fork
      core_reset(60.0);
      begin
        #15.0;
        push_notice(faulty_tile, 8'h05, 0);
      end
    join
    new_pool(8);
    wait (core_sync3 == 1'b1);
    record = '0;
    record.due = 32'(cycle);
    record.kind = 2'd0;
    an_queue.push_back(record);
    apb_access(1'b0, ADDR_STATUS, 32'd0, 4'h0, value, error, aborted);
    wait_core_running();
    settle_routes();
    wait_cycles(250);

    // APB reset alone after one write to TILE
    apb_reset(40.0);
    wait (apb_sync2 == 1'b1);
    apb_access(1'b0, ADDR_ID, 32'd0, 4'h0, value, error, aborted);
    if (error || aborted || value != 32'hCA570001) fail($sformatf("first access after the APB reset reads %08h", value));
    reg_read(ADDR_TILE, value);
    if (value != 32'd0) fail($sformatf("TILE reads %0d after the APB reset", value));
    reg_read(ADDR_CREDIT, value);
    if (value != 32'h10101010) fail($sformatf("CREDIT reads %08h after the APB reset", value));
    wait_cycles(300);

    // a core reset now loads the APB reset values
    drained_core_reset();
    new_pool(8);
    settle_routes();
    if (core_tile != 10'd0) fail("bench expects the core to load TILE 0");
    traffic(1'b1, 4'hF);
    wait_cycles(300);

    // two writes to TILE, then the APB reset alone
    change_tile_pool();
    reg_write(ADDR_TILE, 402);
    reg_write(ADDR_TILE, 613);
    settle_routes();
    traffic(1'b1, 4'hF);
    wait_cycles(250);
    apb_reset(40.0);
    wait (apb_sync2 == 1'b1);
    wait_cycles(250);
    change_tile_pool();
    reg_write(ADDR_TIMEOUT, 4);
    settle_routes();
    traffic(1'b1, 4'hF);
    wait_cycles(250);

    // two writes, then a core reset in mid-search; one write, then a core reset in mid-traffic
    change_tile_pool();
    reg_write(ADDR_TILE, 824);
    reg_write(ADDR_TILE, 35);
    drained_core_reset();
    settle_routes();
    traffic(1'b1, 4'hF);
    wait_cycles(250);
    change_tile_pool();
    reg_write(ADDR_TILE, 946);
    settle_routes();
    traffic(1'b1, 4'hF);
    wait_cycles(300);
    core_reset(40.0);
    new_pool(8);
    wait_core_running();
    settle_routes();
    wait_cycles(250);

    // both resets together at the minimum length
    fork
      core_reset(40.0);
      apb_reset(40.0);
    join
    new_pool(8);
    wait_core_running();
    check_search_cycles_after_reset("both resets together");
    settle_routes();
    wait_cycles(250);

    // resets in each phase of a core-register read
    for (int k = 0; k < 8; k++) begin
      read_against_reset(1'b1, 3.0 + 9.0 * k);
      wait_cycles(30);
    end
    for (int k = 0; k < 4; k++) begin
      read_against_reset(1'b0, 3.0 + 13.0 * k);
      wait (apb_sync2 == 1'b1);
      wait_cycles(30);
    end
    new_pool(8);
    wait_core_running();
    settle_routes();
    wait_cycles(300);

    // a core-register read deep inside a core reset
    fork
      core_reset(200.0);
      begin
        #60.0;
        apb_access(1'b0, ADDR_STATUS, 32'd0, 4'h0, value, error, aborted);
        if (!error) fail("a core-register read during a core reset completes without pslverr");
      end
    join
    new_pool(8);
    wait_core_running();
    settle_routes();
    wait_cycles(250);
    finish_run();
  endtask

  // tiles of the reachable region that no packet has gone to yet
  int region_tiles[$];

  function automatic int fresh_tile();
    int tile;
    if (region_tiles.size() == 0) begin
      fail("no unused tile left in the reachable region");
      return int'(core_tile);
    end
    tile = region_tiles.pop_front();
    dest_used[tile] = 1'b1;
    return tile;
  endfunction

  // packets accepted after DRAIN, then a drained core reset
  task automatic drain_reset_accepted();
    logic [31:0] value;
    logic [15:0] dropped;
    logic [15:0] abandons;
    logic [9:0] abandoned_tile;
    int first;
    int accepted[$];
    int unreported;
    reg_read(ADDR_DROPPED, value);
    dropped = value[15:0];
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0];
    first = packets.size();
    dest_pool.delete();
    for (int i = 0; i < 8; i++) dest_pool.push_back(fresh_tile());
    set_fabric_delay(40, 80);
    traffic(1'b1, 4'hF);
    wait_cycles(300);

    stop_traffic();
    command(CMD_DRAIN);
    for (int c = 0; c < CLASSES; c++) begin
      void'(queue_packet(c, pick_dest(), 1));
      void'(queue_packet(c, pick_dest(), 1));
    end
    wait_port_idle();
    reg_read(ADDR_DROPPED, value);
    dropped = value[15:0] - dropped;
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0] - abandons;
    reg_read(ADDR_ABANDON_INFO, value);
    abandoned_tile = value[9:0];
    core_reset(40.0);
    for (int i = first; i < packets.size(); i++) if (packets[i].fate != FATE_QUEUED) accepted.push_back(i);
    wait_core_running();
    settle_routes();
    stop_traffic();
    wait (transit.size() == 0);
    wait_cycles(60);

    // delivered, dropped and counted, or abandoned and reported
    unreported = 0;
    foreach (accepted[i]) begin
      if (packets[accepted[i]].fate == FATE_DELIVERED) continue;
      if (abandons != 0 && packets[accepted[i]].dest == abandoned_tile) continue;
      unreported++;
    end
    unreported -= int'(dropped);
    $display("drained reset: %0d packets accepted before it, %0d dropped, %0d abandonments, %0d not accounted for",
             accepted.size(), dropped, abandons, (unreported > 0) ? unreported : 0);
    if (unreported > 0) fail($sformatf("drained core reset lost %0d accepted packets", unreported));
  endtask

  // a tile owed a resynchronisation across a drained core reset
  task automatic drain_reset_resync();
    logic [31:0] value;
    int target;
    int first;
    int nacked;
    int behind;
    int later[4];
    int delivered;
    logic [31:0] retry;
    logic [31:0] timeout;
    target = fresh_tile();
    abandon_possible = 1'b1;
    retry = cfg_retry;
    timeout = cfg_timeout;
    reg_write(ADDR_RETRY, 0);
    reg_write(ADDR_TIMEOUT, 0);
    set_fabric_delay(10, 20);
    reg_read(ADDR_ABANDONS, value);

    first = queue_packet(0, target, 1);
    for (int i = 0; i < 400 && packets[first].fate != FATE_DELIVERED; i++) wait_cycles(1);
    if (packets[first].fate != FATE_DELIVERED) fail($sformatf("the first packet to tile %0d is not delivered", target));

    // the packet behind the nacked one reaches the tile after the abandonment, so it is abandoned and held
    fabric_delay_min[1] = 80;
    fabric_delay_max[1] = 100;
    nacked = queue_packet(0, target, 1);
    packets[nacked].corrupt_first = 1'b1;
    wait_sent(nacked, 400);
    behind = queue_packet(1, target, 1);
    wait_abandons(value[15:0] + 16'd1);
    wait (transit.size() == 0);
    if (!rx_held.exists((int'(packets[behind].src) * TILES + target) * 256 + int'(packets[behind].seq)))
      fail($sformatf("tile %0d does not hold the packet behind the abandoned one", target));
    set_fabric_delay(10, 20);

    command(CMD_DRAIN);
    wait_port_idle();
    core_reset(40.0);
    wait_core_running();
    settle_routes();
    for (int i = 0; i < 4; i++) later[i] = queue_packet(0, target, 1);
    foreach (later[i]) wait_sent(later[i], 400);
    wait (transit.size() == 0);
    wait_cycles(60);

    delivered = 0;
    foreach (later[i]) if (packets[later[i]].fate == FATE_DELIVERED) delivered++;
    $display("%0d of 4 packets to tile %0d delivered after the drained reset", delivered, target);
    if (delivered != 4)
      fail($sformatf("drained core reset lost the resynchronisation owed to tile %0d, %0d of 4 later packets delivered",
                     target, delivered));
    reg_write(ADDR_RETRY, retry);
    reg_write(ADDR_TIMEOUT, timeout);
  endtask

  // STATUS reads raced against a core reset
  // The source is cut off first, so that the search after each reset takes 262 cycles.
  task automatic drain_reset_snapshot();
    logic [31:0] known;
    logic [31:0] value;
    bit error;
    bit aborted;
    int okay;
    int refused;
    int wrong;
    push_notice(int'(core_tile), 8'h0F, 0);
    settle_routes();
    okay = 0;
    refused = 0;
    wrong = 0;
    for (int k = 0; k < 26; k++) begin
      wait (core_cycle > ref_cycles + 4);
      reg_read(ADDR_STATUS, known);
      for (int i = 0; i < 10 && !(known[STATUS_ROUTES] && known[STATUS_IDLE] && !known[STATUS_SEARCHING]); i++) begin
        wait_cycles(50);
        reg_read(ADDR_STATUS, known);
      end
      if (!(known[STATUS_ROUTES] && known[STATUS_IDLE] && !known[STATUS_SEARCHING]))
        fail($sformatf("STATUS %08h, the port does not settle after a core reset", known));

      // The request rises at the end of the first access cycle and the core raises its acknowledge
      // at the third clk edge after it, so the reset falls k + 0.3 ns after that edge.
      fork
        apb_access(1'b0, ADDR_STATUS, 32'd0, 4'h0, value, error, aborted);
        begin
          @(negedge apb_pclk);
          repeat (2) @(posedge apb_pclk);
          repeat (3) @(posedge clk);
          #(real'(k) + 0.3);
          rst_n = 1'b0;
          #40.0;
          rst_n = 1'b1;
        end
      join
      if (aborted) begin
        fail("STATUS read raced against a core reset is aborted");
      end else if (error) begin
        refused++;
      end else if (value == known) begin
        okay++;
      end else begin
        wrong++;
        $display("cycle %0d: reset %0.1f ns after the acknowledge, STATUS reads %08h with OKAY, snapshot %08h", cycle,
                 real'(k) + 0.3, value, known);
      end
      wait_core_running();
    end
    $display("STATUS reads across a core reset: %0d with the snapshot's word, %0d with pslverr, %0d with another word",
             okay, refused, wrong);
    if (wrong != 0)
      fail($sformatf("%0d of 26 STATUS reads across a core reset complete with OKAY and not the snapshot's word",
                     wrong));
  endtask

  // notices on the an_ stream, and the first cycle of the core reset
  bit notice_watch = 1'b0;
  bit notice_cycles[longint];
  longint first_reset_cycle = -1;

  always @(posedge clk) begin
    if (notice_watch) begin
      if (an_valid && an_type == 2'd2) notice_cycles[cycle] = 1'b1;
      if (!core_sync3 && first_reset_cycle < 0) first_reset_cycle = cycle;
    end
  end

  // Losses of the 16-entry notice FIFO in the cycles after a given one. The FIFO starts empty, and a
  // notice starts in every cycle in which the FIFO holds one and none is being written, which holds
  // while no search reads the map: in reset and in the 256 cycles that clear the shadow table.
  function automatic int notice_losses_after(input longint after);
    longint earliest;
    longint latest;
    int count;
    int lost;
    bit writing;
    bit start;
    void'(notice_cycles.first(earliest));
    void'(notice_cycles.last(latest));
    count = 0;
    lost = 0;
    writing = 1'b0;
    for (longint t = earliest + 1; t <= latest + 1; t++) begin
      start = count != 0 && !writing;
      if (notice_cycles.exists(t - 1)) begin
        if (count == 16) begin
          if (t > after) lost++;
        end else begin
          count++;
        end
      end
      if (start) count--;
      writing = start;
    end
    return lost;
  endfunction

  // a burst of 50 notices while rst_n is low, ending after the core leaves reset
  task automatic drain_reset_notices();
    logic [31:0] value;
    logic [31:0] status;
    int far_tiles[$];
    int expected;
    for (int t = TILES - 1; t >= 0 && far_tiles.size() < 50; t--) begin
      if (tile_y(t) > 26 && !dest_used[t] && t != int'(core_tile) && fault_map[t] == 8'h00) far_tiles.push_back(t);
    end
    command(CMD_DRAIN);
    wait_port_idle();
    wait (an_queue.size() == 0 && transit.size() == 0 && cycle > last_notice_cycle + 100);
    notice_cycles.delete();
    first_reset_cycle = -1;
    notice_watch = 1'b1;

    // rst_n low for 48 ns, the notices from the sixth cycle on, one per cycle
    fork
      core_reset(48.0);
      begin
        wait_cycles(6);
        foreach (far_tiles[i]) push_notice(far_tiles[i], 8'hF0, i);
      end
    join
    wait_core_running();
    wait (an_queue.size() == 0);
    wait_cycles(40);
    notice_watch = 1'b0;

    expected = notice_losses_after(first_reset_cycle);
    reg_read(ADDR_NOTICES_LOST, value);
    reg_read(ADDR_STATUS, status);
    $display("%0d notices in a core reset from cycle %0d, %0d lost by the FIFO rules (%0d after the reset)",
             notice_cycles.num(), first_reset_cycle, expected, notice_losses_after(cycle_zero - 1));
    $display("NOTICES_LOST %0d, NOTICE_LOST %0d", value[15:0], status[STATUS_NOTICE_LOST]);
    if (notice_cycles.num() != 50) fail($sformatf("%0d notices of the burst of 50 were driven", notice_cycles.num()));
    if (expected == 0) fail("the notice burst overflows nothing");
    if (value[15:0] != 16'(expected))
      fail($sformatf("NOTICES_LOST %0d after a core reset, %0d notices were lost after its first cycle", value[15:0],
                     expected));
    if (expected != 0 && !status[STATUS_NOTICE_LOST])
      fail($sformatf("NOTICE_LOST clear after %0d notices were lost in a core reset", expected));
  endtask

  task automatic test_drain_reset();
    logic [31:0] value;
    logic [31:0] status;
    string origin;
    int source;
    watchdog_cycles = 60000;
    source = make_tile(3, 1);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #103.1;
    apb_presetn = 1'b1;
    wait (apb_sync2 == 1'b1);
    repeat (2) @(posedge apb_pclk);
    reg_write(ADDR_TILE, 32'(source));
    #0.7;
    rst_n = 1'b1;
    wait_core_running();
    command(CMD_INIT);

    // The notices close an 8 x 4 region at the south-west corner, so that each search takes 386 cycles.
    // They wait in the notice FIFO while INIT runs and are applied while the next search clears its table.
    for (int x = 0; x < 8; x++) push_notice(make_tile(x, 3), (x == 7) ? 8'h03 : 8'h01, 2 * x);
    for (int y = 0; y < 3; y++) push_notice(make_tile(7, y), 8'h02, 16 + 2 * y);
    settle_routes();

    // loss registers after start-up
    // The eleven notices wait in the FIFO behind INIT, so none is lost, and whatever the loss registers
    // held at power-up, INIT has cleared them.
    origin = power_up_values ? "nonzero loss registers and the first-reset flop set" : "zeros";
    reg_read(ADDR_NOTICES_LOST, value);
    reg_read(ADDR_STATUS, status);
    $display("start-up from %s: NOTICES_LOST %0d, STATUS.NOTICE_LOST %0d after INIT and the first commit", origin,
             value[15:0], status[STATUS_NOTICE_LOST]);
    if (value[15:0] != 16'd0)
      fail($sformatf("NOTICES_LOST reads %0d after power-up, INIT and the first commit with no notice lost; INIT clears it (Castine-INJ interface, Commands)",
                     value[15:0]));
    if (status[STATUS_NOTICE_LOST])
      fail("STATUS.NOTICE_LOST reads 1 after power-up, INIT and the first commit with no notice lost; INIT clears it (Castine-INJ interface, Commands)");

    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 8; x++) if (make_tile(x, y) != source) region_tiles.push_back(make_tile(x, y));
    end
    region_tiles.shuffle();

    drain_reset_accepted();
    drain_reset_resync();
    drain_reset_snapshot();
    drain_reset_notices();
    finish_run();
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    bit error;
    bit aborted;
    apb_access(write, addr, data, 4'hF, value, error, aborted);
    if (!error) fail($sformatf("%s of %03h completes without pslverr", write ? "write" : "read", addr));
    if (value != 32'd0) fail($sformatf("failed read of %03h returns %08h", addr, value));
  endtask

  task automatic test_weights();
    logic [31:0] value;
    logic [31:0] status;
    int gaps[6] = '{1, 2, 3, 4, 1, 2};
    watchdog_cycles = 40000;
    power_up(7);

    // bursts of one to three beats between idle cycles
    ws_mode = 2;
    wait_cycles(4);
    ws_beats_checked = 0;
    for (int round = 0; round < 6; round++) begin
      for (int burst = 1; burst <= 3; burst++) begin
        repeat (burst) ws_script.push_back(1'b1);
        repeat (gaps[(round + burst) % 6]) ws_script.push_back(1'b0);
      end
    end
    wait (ws_script.size() == 0);
    wait_cycles(10);
    if (ws_beats_checked != 36) fail($sformatf("%0d weight beats checked, 36 sent", ws_beats_checked));

    // register map
    reg_read(ADDR_ID, value);
    if (value != 32'hCA570001) fail($sformatf("ID reads %08h", value));
    reg_read(ADDR_CMD, value);
    if (value != 32'd0) fail($sformatf("CMD reads %08h", value));
    expect_error(1'b0, 12'h044, 32'd0);
    expect_error(1'b0, 12'h002, 32'd0);
    expect_error(1'b0, 12'hFFC, 32'd0);
    expect_error(1'b1, 12'h050, 32'h1234);
    expect_error(1'b1, ADDR_CMD, 32'd0);
    expect_error(1'b1, ADDR_CMD, CMD_DRAIN | CMD_CLEAR);

    // writes to read-only registers complete and change nothing
    reg_read(ADDR_DROPPED, status);
    reg_write(ADDR_DROPPED, ~status);
    reg_write(ADDR_SEARCH_CYCLES, 32'h0000FFFF);
    reg_read(ADDR_DROPPED, value);
    if (value != status) fail($sformatf("DROPPED reads %08h after a write, %08h before", value, status));
    reg_read(ADDR_SEARCH_CYCLES, value);
    if (value == 32'h0000FFFF) fail("SEARCH_CYCLES takes a written value");
    stop_traffic();
    reg_write_strobe(ADDR_TILE, 32'h00000355, 4'b0001);
    reg_write_strobe(ADDR_TILE, 32'h00000300, 4'b0010);
    reg_read(ADDR_TILE, value);
    if (value != 32'h355) fail($sformatf("TILE reads %03h after two byte writes", value));
    reg_write(ADDR_TIMEOUT, 32'hFFFFFFF6);
    reg_read(ADDR_TIMEOUT, value);
    if (value != 32'h6) fail($sformatf("TIMEOUT reads %08h", value));
    reg_write(ADDR_RETRY, 32'h0000000D);
    reg_read(ADDR_RETRY, value);
    if (value != 32'h5) fail($sformatf("RETRY reads %08h", value));
    reg_write_strobe(ADDR_CREDIT, 32'h0C0C0C0C, 4'b0100);
    reg_read(ADDR_CREDIT, value);
    if (value != 32'h100C1010) fail($sformatf("CREDIT reads %08h", value));
    reg_write(ADDR_RETRY, 3);
    reg_write(ADDR_TIMEOUT, 4);
    new_pool(8);
    settle_routes();

    // drain and resume with traffic
    ws_mode = 1;
    traffic(1'b1, 4'hF);
    wait_cycles(600);
    stop_traffic();
    command(CMD_DRAIN);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_DRAINING]) fail("DRAINING is not set");
    wait_port_idle();
    command(CMD_RESUME);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_DRAINING]) fail("RESUME leaves DRAINING set");
    traffic(1'b1, 4'hF);
    wait_cycles(600);
    finish_run();
  endtask

  // staircase of seven segments beside a longer route with fewer turns
  function automatic void build_staircase(ref logic [7:0] plan [TILES]);
    for (int t = 0; t < TILES; t++) plan[t] = 8'h00;
    plan[make_tile(1, 1)] = 8'h0C;
    plan[make_tile(2, 1)] = 8'h0E;
    plan[make_tile(2, 2)] = 8'h0D;
    plan[make_tile(3, 2)] = 8'h0E;
    plan[make_tile(3, 3)] = 8'h0D;
    plan[make_tile(4, 3)] = 8'h0E;
    plan[make_tile(4, 4)] = 8'h0D;
    plan[make_tile(5, 4)] = 8'h0E;
    for (int y = 2; y <= 5; y++) plan[make_tile(1, y)] = 8'h0E;
    plan[make_tile(1, 6)] = 8'h0D;
    for (int x = 2; x <= 4; x++) plan[make_tile(x, 6)] = 8'h0D;
    plan[make_tile(5, 6)] = 8'h0B;
  endfunction

  task automatic test_review();
    logic [7:0] plan [TILES];
    logic [31:0] status;
    logic [63:0] expected;
    logic [63:0] stair;
    bit crossed;
    bit malformed;
    logic [7:0] probe_epoch;
    logic [7:0] last_epoch;
    logic [31:0] value;
    logic [15:0] abandons;
    int cut_off[CLASSES];
    int cut_ids[CLASSES];
    int commits;
    int probe;
    int lead;
    int corner;
    int stair_end;
    int target;
    int count;
    watchdog_cycles = 250000;
    power_up(make_tile(1, 1));
    set_fabric_delay(10, 30);
    corner = make_tile(5, 5);
    stair_end = make_tile(5, 4);

    // fewest segments past a seven-segment staircase
    build_staircase(plan);
    count = 0;
    for (int t = 0; t < TILES; t++) begin
      if (plan[t] != 8'h00) begin
        push_notice(t, plan[t], 4 * count);
        count++;
      end
    end
    settle_routes();
    expected = {1'b1, 3'd3, 8'd0, 1'b0, 2'b00, 28'd0, 2'(DIR_SOUTH), 5'd1, 2'(DIR_EAST), 5'd4, 2'(DIR_NORTH), 5'd5};
    if (ref_route[corner] != expected) fail($sformatf("bench search routes tile %0d as %016h", corner, ref_route[corner]));
    if (ref_route[stair_end][62:60] != 3'd3) fail("bench search does not reach the staircase end back from the corner in three segments");
    stair = {1'b1, 63'd0};
    for (int i = 0; i < 7; i++) stair = extend_route(stair, (i % 2 == 0) ? DIR_EAST : DIR_NORTH);
    if (walk_route(10'(make_tile(1, 1)), stair, 1'b1, crossed, malformed) != stair_end || crossed || stair[62:60] != 3'd7)
      fail("the staircase is not an open route of seven segments");
    if (!ref_route[stair_end][63]) fail("bench search does not reach the end of the staircase");
    new_pool(6);
    repeat (3) begin
      dest_pool.push_back(corner);
      dest_pool.push_back(stair_end);
    end
    traffic(1'b1, 4'hF);
    wait_cycles(1000);

    // a head held through 256 commits while its route changes
    stop_traffic();

    // one lost packet per class, each to a tile that the notices below cut off, class 0's in slot 6
    // Timeouts stay off until the tables without a route to these tiles are active, so that each
    // replay's lookup returns an invalid header.
    reg_write(ADDR_TIMEOUT, 0);
    for (int i = 0; i < (70 - next_slot[0]) % 64; i++) void'(queue_packet(0, corner, 1));
    for (int c = 0; c < CLASSES; c++) begin
      cut_off[c] = make_tile(20 + 2 * c, 24);
      while (dest_used[cut_off[c]]) cut_off[c]++;
      allow_loss_to(cut_off[c], 1'b0);
      resync_allowed[cut_off[c]] = 1'b1;
      blackhole[cut_off[c]] = 1'b1;
      cut_ids[c] = queue_packet(c, cut_off[c], 1);
    end
    for (int c = 0; c < CLASSES; c++) wait (packets[cut_ids[c]].fate == FATE_SENT);
    if (packets[cut_ids[0]].slot != 6'd6)
      fail($sformatf("the lost class 0 packet took slot %0d", packets[cut_ids[0]].slot));

    // credits still due back when the hold starts would leave corner packets staged ahead of the probe
    wait (router_free[3] == int'(core_credit[29:24]));
    credit_hold[3] = 1'b1;
    for (int i = 0; i < int'(core_credit[29:24]); i++) void'(queue_packet(3, corner, 1));
    wait (router_free[3] == 0);
    target = make_tile(2, 1);

    // one-flit packet staged ahead of the probe
    // The probe head is then never the front while the commits run, so it keeps its first header,
    // whose epoch matches again after the wrap, and must be looked up once the packet ahead is granted.
    lead = queue_packet(3, target, 1);
    probe = queue_packet(3, target, 2);
    wait (packets[probe].fate == FATE_ACCEPTED);
    wait_cycles(20);
    probe_epoch = ref_epoch;
    // four tiles stay reachable, so each search lasts 274 cycles and the route to the probe turns three times
    push_notice(make_tile(1, 1), 8'h0E, 0);
    push_notice(make_tile(1, 2), 8'h0D, 2);
    push_notice(make_tile(2, 2), 8'h0B, 4);
    push_notice(target, 8'h0F, 6);
    reg_read(ADDR_STATUS, status);
    last_epoch = status[15:8];
    commits = int'(last_epoch - probe_epoch);
    while (commits < 250) begin
      for (int i = 0; i < 40; i++) begin
        push_notice(target, 8'h0F, 0);
        wait_cycles(40);
      end
      reg_read(ADDR_STATUS, status);
      commits += int'(8'(status[15:8] - last_epoch));
      last_epoch = status[15:8];
    end
    settle_routes();
    commits += int'(8'(ref_epoch - last_epoch));
    while (ref_epoch != probe_epoch) begin
      command(CMD_RECOMPUTE);
      settle_routes();
      commits++;
    end
    $display("probe head waited through %0d commits", commits);
    if (packets[lead].fate != FATE_ACCEPTED || packets[probe].fate != FATE_ACCEPTED)
      fail("a class 3 head left before its credit returned");
    if (ref_route[target][62:60] != 3'd3) fail("bench search keeps the one-hop route");

    // the lost packets time out, and each replay finds its tile cut off and abandons it
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0];
    reg_write(ADDR_TIMEOUT, 1);
    for (int i = 0; i < 10 && value[15:0] != abandons + 16'd4; i++) begin
      wait_cycles(100);
      reg_read(ADDR_ABANDONS, value);
    end
    if (value[15:0] != abandons + 16'd4)
      fail($sformatf("ABANDONS rose by %0d for four cut-off tiles", value[15:0] - abandons));
    reg_write(ADDR_TIMEOUT, 15);
    for (int c = 0; c < CLASSES; c++) begin
      if (slot_valid[c][packets[cut_ids[c]].slot]) outstanding--;
      slot_valid[c][packets[cut_ids[c]].slot] = 1'b0;
    end
    credit_hold[3] = 1'b0;
    wait (packets[probe].fate != FATE_ACCEPTED);

    // mesh restored
    for (int t = 0; t < TILES; t++) begin
      if (fault_map[t] != 8'h00) push_notice(t, 8'h00, 0);
    end
    settle_routes();
    new_pool(8);
    traffic(1'b1, 4'hF);
    wait_cycles(400);

    // reach of the search, then lookup ageing
    check_search_reach();
    check_lookup_ageing();
    finish_run();
  endtask

  function automatic logic [31:0] credit_word(input int c0, input int c1, input int c2, input int c3);
    return {2'b00, 6'(c3), 2'b00, 6'(c2), 2'b00, 6'(c1), 2'b00, 6'(c0)};
  endfunction

  task automatic test_credit_reset();
    logic [31:0] words[3];
    int offsets[11] = '{-200, -30, -4, -3, -2, -1, 0, 1, 2, 3, 30};
    logic [31:0] old_word;
    logic [31:0] new_word;
    int source;
    int east;
    int offset;
    int old_count;
    int new_count;
    int got;
    int guard;
    realtime base;
    realtime write_time;
    realtime release_time;
    longint write_cycle;
    watchdog_cycles = 40000;
    credit_probe = 1'b1;
    source = make_tile(6, 20);
    east = make_tile(7, 20);

    // every class's field differs between neighbouring words
    words[0] = credit_word(7, 8, 9, 10);
    words[1] = credit_word(11, 4, 12, 5);
    words[2] = credit_word(5, 12, 4, 11);

    // power-up, INIT and a fault map that leaves two tiles reachable, so each search is 266 cycles
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #103.1;
    apb_presetn = 1'b1;
    wait (apb_sync2 == 1'b1);
    repeat (2) @(posedge apb_pclk);
    reg_write(ADDR_TILE, 32'(source));
    reg_write(ADDR_CREDIT, words[0]);
    #0.7;
    rst_n = 1'b1;
    wait_core_running();
    command(CMD_INIT);
    push_notice(source, 8'h0D, 0);
    push_notice(east, 8'h0F, 2);
    wait_cycles(600);
    set_fabric_delay(4, 10);

    for (int k = 0; k < 11; k++) begin
      offset = offsets[k];
      old_word = cfg_credit;
      new_word = words[(k + 1) % 3];
      stop_traffic();
      command(CMD_DRAIN);
      wait_port_idle();
      expect_clean_reset = 1'b1;
      for (int c = 0; c < CLASSES; c++) credit_hold[c] = 1'b1;

      // The write lands at the APB edge 15 ns after the negedge at base + 100. The release is placed
      // so that cycle 0 starts 3 clk edges later and the write falls in core cycle offset.
      @(negedge apb_pclk);
      base = $realtime;
      write_time = base + 115.0;
      release_time = write_time - real'(offset) - 3.0;
      fork
        begin
          #(99.0);
          reg_write(ADDR_CREDIT, new_word);
        end
        begin
          #(write_time + 0.1 - base);
          write_cycle = cycle;
        end
        begin
          #(release_time - 60.0 - base);
          rst_n = 1'b0;
          #(60.0);
          rst_n = 1'b1;
        end
      join
      wait_core_running();
      if (write_cycle - cycle_zero != longint'(offset))
        fail($sformatf("CREDIT written in core cycle %0d, planned %0d", write_cycle - cycle_zero, offset));

      // one-flit packets on every class until the loaded credit runs out
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < 16; i++) void'(queue_packet(c, (i % 2 == 0) ? source : east, 1));
      end
      guard = 0;
      while (class_flits[0] + class_flits[1] + class_flits[2] + class_flits[3] == 0 && guard < 300) begin
        wait_cycles(10);
        guard++;
      end
      while (cycle - last_link_cycle < 40) wait_cycles(10);

      old_count = 0;
      new_count = 0;
      for (int c = 0; c < CLASSES; c++) begin
        got = class_flits[c];
        if (got == int'(old_word[8 * c +: 6])) old_count++;
        else if (got == int'(new_word[8 * c +: 6])) new_count++;
        else fail($sformatf("class %0d sends %0d flits on its credit, CREDIT was %0d before the write and %0d after",
                            c, got, old_word[8 * c +: 6], new_word[8 * c +: 6]));
      end
      $display("CREDIT %08h written over %08h in core cycle %0d: %0d classes old, %0d new", new_word, old_word,
               offset, old_count, new_count);
      if (old_count != 0 && new_count != 0) fail($sformatf("credits mix two CREDIT words, %0d classes old and %0d new",
                                                           old_count, new_count));
      core_credit = (new_count != 0) ? new_word : old_word;

      // credit returns resume
      for (int c = 0; c < CLASSES; c++) begin
        router_free[c] = 0;
        credit_hold[c] = 1'b0;
      end
    end
    finish_run();
  endtask

  task automatic send_nack(input int id);
    an_record_t record;
    record = '0;
    record.due = 32'(cycle + 1);
    record.kind = 2'd1;
    record.tc = packets[id].tc;
    record.slot = packets[id].slot;
    record.seq = packets[id].seq;
    record.tile = packets[id].dest;
    an_queue.push_front(record);
  endtask

  task automatic wait_abandons(input logic [15:0] count);
    logic [31:0] value;
    int guard;
    guard = 0;
    value = 32'd0;
    reg_read(ADDR_ABANDONS, value);
    while (value[15:0] != count && guard < 20) begin
      wait_cycles(20);
      reg_read(ADDR_ABANDONS, value);
      guard++;
    end
    if (value[15:0] != count) fail($sformatf("ABANDONS %0d, expected %0d", value[15:0], count));
  endtask

  task automatic wait_sent(input int id, input int limit);
    for (int i = 0; i < limit && (packets[id].fate == FATE_QUEUED || packets[id].fate == FATE_ACCEPTED); i++)
      wait_cycles(1);
  endtask

  // A batch of 120 lost packets is abandoned, and then eight sync packets in turn, so the next
  // sync packet would carry a number 128 past the one that the receiver expects.
  task automatic test_resync_floor();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] abandons;
    logic [15:0] dropped_before;
    logic [7:0] first_seq;
    int target;
    int other;
    int batch[$];
    int late_ids[$];
    int other_ids[$];
    int sync_id;
    int late_sent;
    watchdog_cycles = 40000;
    power_up(make_tile(12, 9));
    set_fabric_delay(10, 20);
    ack_delay_min = 2;
    ack_delay_max = 6;
    reg_write(ADDR_RETRY, 0);
    reg_write(ADDR_TIMEOUT, 0);
    target = make_tile(20, 14);
    other = make_tile(3, 22);
    abandon_possible = 1'b1;
    window_watch = 1'b1;
    allow_loss_to(target, 1'b1);
    resync_allowed[target] = 1'b1;
    blackhole[target] = 1'b1;
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0];

    // lost batch, abandoned by a nack of its first packet
    for (int i = 0; i < 120; i++) batch.push_back(queue_packet(i % 4, target, 1));
    foreach (batch[i]) wait_sent(batch[i], 400);
    foreach (batch[i]) if (packets[batch[i]].fate != FATE_SENT) fail($sformatf("batch packet %0d is not sent", i));
    first_seq = packets[batch[0]].seq;
    send_nack(batch[0]);
    abandons++;
    wait_abandons(abandons);

    // sync packets lost in turn
    for (int k = 0; k < 8; k++) begin
      resync_required[target] = 1'b1;
      sync_id = queue_packet(k % 4, target, 1);
      wait_sent(sync_id, 400);
      if (packets[sync_id].fate != FATE_SENT) begin
        fail($sformatf("sync packet %0d to tile %0d is not sent", k, target));
        break;
      end
      if (packets[sync_id].seq != first_seq + 8'd120 + 8'(k))
        fail($sformatf("sync packet %0d carries sequence %0d, the batch began at %0d", k, packets[sync_id].seq,
                       first_seq));
      send_nack(sync_id);
      abandons++;
      wait_abandons(abandons);
    end
    $display("receiver of tile %0d expects %0d, last sync packet carried %0d", target, first_seq,
             packets[sync_id].seq);

    // the last sync packet carried the last number inside the window
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_RESYNC_LOST])
      fail($sformatf("RESYNC_LOST is clear after a sync packet %0d past the receiver's number was abandoned",
                     packets[sync_id].seq - first_seq));
    reg_read(ADDR_ABANDON_INFO, value);
    if (value[9:0] != 10'(target)) fail($sformatf("ABANDON_INFO %08h does not name tile %0d", value, target));

    // new packets to the tile, each ahead of one to another tile in the same class
    blackhole[target] = 1'b0;
    reg_read(ADDR_DROPPED, value);
    dropped_before = value[15:0];
    for (int i = 0; i < 4; i++) begin
      late_ids.push_back(queue_packet(0, target, 1));
      other_ids.push_back(queue_packet(0, other, 1));
    end
    foreach (other_ids[i]) wait_sent(other_ids[i], 400);
    wait_cycles(200);
    late_sent = 0;
    foreach (late_ids[i]) if (packets[late_ids[i]].fate == FATE_SENT || packets[late_ids[i]].fate == FATE_DELIVERED) late_sent++;
    foreach (other_ids[i])
      if (packets[other_ids[i]].fate != FATE_DELIVERED) fail($sformatf("packet %0d to tile %0d is not delivered", i, other));
    reg_read(ADDR_DROPPED, value);
    $display("%0d of 4 new packets to tile %0d sent, DROPPED rose by %0d", late_sent, target, value[15:0] - dropped_before);
    if (late_sent != 0) fail($sformatf("%0d new packets to tile %0d sent after its resync was lost", late_sent, target));
    if (value[15:0] - dropped_before != 16'd4)
      fail($sformatf("DROPPED rose by %0d for four heads to tile %0d", value[15:0] - dropped_before, target));

    // independent of the rule: no head outside its receiver's window goes unreported
    reg_read(ADDR_STATUS, status);
    if (window_escapes != 0 && !status[STATUS_RESYNC_LOST])
      fail($sformatf("%0d new heads sent outside their receiver's window, RESYNC_LOST clear", window_escapes));
    finish_run();
  endtask

  // abandonment in the cycle of a grant
  int answer_from = 0;
  bit answered[int];
  bit answer_watch = 1'b0;
  int answer_loss_pct = 0;
  an_record_t held_duplicates[$];
  longint last_sync_link[TILES];

  function automatic int packet_of(input logic [1:0] tc, input logic [5:0] slot, input logic [7:0] seq,
                                   input logic [9:0] tile);
    int id;
    id = slot_id[tc][slot];
    if (id >= 0 && packets[id].seq == seq && packets[id].dest == tile && packets[id].tc == tc) return id;
    for (int i = packets.size() - 1; i >= answer_from; i--) begin
      if (packets[i].slot == slot && packets[i].seq == seq && packets[i].dest == tile && packets[i].tc == tc
          && packets[i].fate != FATE_QUEUED && packets[i].fate != FATE_ACCEPTED)
        return i;
    end
    return -1;
  endfunction

  // Acks and nacks are marked answered while they wait in the queue. The ack of a copy that its
  // receiver took for a duplicate without delivering it is held back, so that a slot the port has
  // not abandoned stays outstanding until the bench counts it.
  task automatic watch_answers();
    int id;
    int key;
    int i;
    while (answer_watch) begin
      @(negedge clk);
      #0.2;
      if (dut_rt_valid && dut_rt_head && dut_rt_route[51]) last_sync_link[link_dest[dut_rt_tc]] = cycle;

      // only the first flit of a two-flit packet without the sync bit is marked lost, so that no
      // sync packet is lost and holds its tile until a timeout
      if (dut_rt_valid && dut_rt_head && !dut_rt_tail && !dut_rt_route[51] && !link_replay[dut_rt_tc]
          && link_id[dut_rt_tc] >= answer_from && $urandom_range(99) < answer_loss_pct)
        packets[link_id[dut_rt_tc]].lose_first = 1'b1;
      i = 0;
      while (i < an_queue.size()) begin
        if (an_queue[i].kind > 2'd1) begin
          i++;
          continue;
        end
        id = packet_of(an_queue[i].tc, an_queue[i].slot, an_queue[i].seq, an_queue[i].tile);
        if (id >= answer_from) answered[id] = 1'b1;
        key = int'(core_tile) * TILES + int'(an_queue[i].tile);
        if (an_queue[i].kind == 2'd0 && id >= answer_from && packets[id].fate != FATE_DELIVERED
            && rx_next.exists(key) && 8'(an_queue[i].seq - rx_next[key]) >= 8'd128) begin
          held_duplicates.push_back(an_queue[i]);
          an_queue.delete(i);
        end else begin
          i++;
        end
      end
    end
  endtask

  task automatic check_grant_in_abandonment();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] abandons;
    int tile;
    int filler_tile;
    int filler_ids[$];
    int first_id;
    int second_id;
    int sync_id;
    int tiles[3];
    int sentinels[3];
    int expected;
    longint phase_start;
    longint nack_cycle;
    longint credits[$];
    bit found;
    quiesce();
    reg_write(ADDR_RETRY, 0);
    reg_write(ADDR_TIMEOUT, 0);
    abandon_possible = 1'b1;
    tile = int'($urandom_range(TILES - 1));
    while (dest_used[tile]) tile = int'($urandom_range(TILES - 1));
    dest_used[tile] = 1'b1;
    filler_tile = int'($urandom_range(TILES - 1));
    while (dest_used[filler_tile]) filler_tile = int'($urandom_range(TILES - 1));
    dest_used[filler_tile] = 1'b1;
    for (int c = 0; c < CLASSES; c++) begin
      fabric_delay_min[c] = 10;
      fabric_delay_max[c] = 10;
    end
    ack_delay_min = 6;
    ack_delay_max = 6;
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0];

    // class 3 spends its credit, then a packet to the tile waits at its front with a route
    wait (router_free[3] == int'(core_credit[29:24]));
    credit_hold[3] = 1'b1;
    for (int i = 0; i < int'(core_credit[29:24]); i++) filler_ids.push_back(queue_packet(3, filler_tile, 1));
    wait (router_free[3] == 0);
    foreach (filler_ids[i]) wait (packets[filler_ids[i]].fate == FATE_DELIVERED);
    second_id = queue_packet(3, tile, 1);
    wait (packets[second_id].fate == FATE_ACCEPTED);
    wait_cycles(10);
    wait (an_queue.size() == 0);

    // class 0 packet to the tile, corrupted, so its receiver nacks it
    first_id = queue_packet(0, tile, 1);
    packets[first_id].corrupt_first = 1'b1;
    resync_allowed[tile] = 1'b1;
    found = 1'b0;
    for (int i = 0; i < 200 && !found; i++) begin
      @(posedge clk);
      foreach (an_queue[k]) begin
        if (an_queue[k].kind == 2'd1 && an_queue[k].tile == 10'(tile)) begin
          found = 1'b1;
          nack_cycle = longint'(an_queue[k].due);
        end
      end
    end
    if (!found) begin
      fail("abandon-cycle grant: the corrupted packet is never nacked, so the grant in the abandonment's cycle is not checked");
      credit_hold[3] = 1'b0;
      return;
    end

    // One credit pulse 2 cycles after the nack makes class 3 eligible in the trigger's cycle, 4
    // cycles after the nack, and the rest return after that grant.
    fabric_delay_min[3] = 200;
    fabric_delay_max[3] = 200;
    credits = credit_due[3];
    credit_due[3].delete();
    foreach (credits[i]) credit_due[3].push_back((i == 0) ? nack_cycle + 2 : nack_cycle + 20 + i);
    credit_hold[3] = 1'b0;

    // the sync packet, class 0, overtakes it in the fabric
    wait (cycle == nack_cycle + 11);
    resync_required[tile] = 1'b1;
    sync_id = queue_packet(0, tile, 1);
    wait_sent(second_id, 100);
    if (packets[second_id].link_cycle != 32'(nack_cycle + 7))
      fail($sformatf("abandon-cycle grant: the class 3 packet reaches the link in cycle %0d, planned %0d (the trigger's cycle plus 3)",
                     packets[second_id].link_cycle, nack_cycle + 7));
    wait_sent(sync_id, 100);
    wait (packets[sync_id].fate == FATE_DELIVERED);
    wait (an_queue.size() == 0);
    wait_cycles(10);

    // before the late copy arrives, the port holds no slot
    reg_read(ADDR_STATUS, status);
    $display("R3 aimed: tile %0d nacked in cycle %0d, class 3 head on the link in cycle %0d with sequence %0d, sync head %0d; OUTSTANDING %0d",
             tile, nack_cycle, packets[second_id].link_cycle, packets[second_id].seq, packets[sync_id].seq, status[23:16]);
    if (packets[second_id].fate != FATE_DELIVERED && status[23:16] != 8'd0)
      fail($sformatf("abandon-cycle grant: the packet to tile %0d granted in the cycle that abandons the tile is neither delivered nor abandoned (OUTSTANDING %0d)",
                     tile, status[23:16]));
    reg_read(ADDR_ABANDONS, value);
    if (value[15:0] != abandons + 16'd1)
      fail($sformatf("abandon-cycle grant: ABANDONS rose by %0d for one abandoned tile", value[15:0] - abandons));
    reg_read(ADDR_ABANDON_INFO, value);
    if (value != {6'd0, packets[first_id].slot, 2'd0, packets[first_id].seq, 10'(tile)})
      fail($sformatf("abandon-cycle grant: ABANDON_INFO %08h does not name the nacked packet", value));
    wait (transit.size() == 0);
    quiesce();

    // random traffic with nacks and losses to three tiles
    // TIMEOUT 15 keeps every slot from timing out before the count below (1,793 cycles at the earliest).
    reg_write(ADDR_TIMEOUT, 15);
    phase_start = cycle;
    for (int i = 0; i < 3; i++) begin
      tiles[i] = int'($urandom_range(TILES - 1));
      while (dest_used[tiles[i]]) tiles[i] = int'($urandom_range(TILES - 1));
      dest_used[tiles[i]] = 1'b1;
    end
    for (int t = 0; t < TILES; t++) last_sync_link[t] = 0;
    dest_pool.delete();
    foreach (tiles[i]) dest_pool.push_back(tiles[i]);
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0];
    answer_from = packets.size();
    answered.delete();
    held_duplicates.delete();
    answer_watch = 1'b1;
    fork
      watch_answers();
    join_none
    fabric_delay_min[0] = 30;
    fabric_delay_max[0] = 50;
    fabric_delay_min[1] = 4;
    fabric_delay_max[1] = 10;
    fabric_delay_min[2] = 10;
    fabric_delay_max[2] = 60;
    fabric_delay_min[3] = 20;
    fabric_delay_max[3] = 30;
    ack_delay_min = 3;
    ack_delay_max = 15;
    gen_len_min = 1;
    gen_len_max = 2;
    offer_pct = 70;
    corrupt_pct = 3;
    answer_loss_pct = 3;
    traffic(1'b1, 4'hF);
    wait_cycles(500);
    traffic(1'b0, 4'hF);
    corrupt_pct = 0;
    answer_loss_pct = 0;

    // A slot left outstanding holds the span counter T, so traffic can stop here until a timeout.
    // The waits are bounded to count before the first timeout.
    for (int i = 0; i < 300 && send_q[0].size() + send_q[1].size() + send_q[2].size() + send_q[3].size() != 0; i++)
      wait_cycles(1);

    // a last packet to each tile carries the sync bit if the tile is still owed one
    foreach (tiles[i]) sentinels[i] = queue_packet(i, tiles[i], 1);
    wait_cycles(200);
    for (int i = 0; i < 400 && (transit.size() != 0 || an_queue.size() != 0); i++) wait_cycles(1);
    wait_cycles(20);

    // a lost packet stays outstanding only if no sync head to its tile followed it
    expected = 0;
    for (int i = answer_from; i < packets.size(); i++) begin
      if (packets[i].fate != FATE_SENT || answered.exists(i)) continue;
      if (last_sync_link[packets[i].dest] > longint'(packets[i].link_cycle)) continue;
      expected++;
    end
    if (cycle - phase_start > 1700) fail("abandon-cycle grant: random traffic did not settle before the first timeout, so it is not counted");
    reg_read(ADDR_STATUS, status);
    $display("R3 random: %0d packets, %0d nacks so far, %0d duplicate acks held, %0d lost packets owed no sync, OUTSTANDING %0d",
             packets.size() - answer_from, nack_count, held_duplicates.size(), expected, status[23:16]);
    if (int'(status[23:16]) != expected)
      fail($sformatf("abandon-cycle grant: OUTSTANDING %0d after random traffic, of which %0d lost packets are owed no sync, so %0d packets sent before a sync head were not abandoned",
                     status[23:16], expected, int'(status[23:16]) - expected));
    reg_read(ADDR_ABANDONS, value);
    if (value[15:0] == abandons) fail("abandon-cycle grant: random traffic abandoned no tile");
    if (status[STATUS_RESYNC_LOST]) fail("abandon-cycle grant: RESYNC_LOST is set with three tiles in the resync list");

    // held acks go out, the rest time out and are abandoned, and each tile gets its sync packet
    answer_watch = 1'b0;
    wait_cycles(2);
    foreach (held_duplicates[i]) begin
      held_duplicates[i].due = 32'(cycle + 2 + i);
      an_queue.push_back(held_duplicates[i]);
    end
    held_duplicates.delete();
    reg_write(ADDR_TIMEOUT, 1);
    wait_port_idle();
    reg_write(ADDR_TIMEOUT, 0);
    foreach (tiles[i]) sentinels[i] = queue_packet(i, tiles[i], 1);
    foreach (sentinels[i]) wait_sent(sentinels[i], 2000);
    wait_cycles(200);
    reg_write(ADDR_TIMEOUT, 4);
    reg_write(ADDR_RETRY, 3);
    set_fabric_delay(10, 20);
    ack_delay_min = 2;
    ack_delay_max = 4;
  endtask

  task automatic send_answer(input int id, input int kind, input longint due);
    an_record_t record;
    record = '0;
    record.due = 32'(due);
    record.kind = 2'(kind);
    record.tc = packets[id].tc;
    record.slot = packets[id].slot;
    record.seq = packets[id].seq;
    record.tile = packets[id].dest;
    an_queue.push_front(record);
  endtask

  // the cycle in which a replayed head of the packet reaches the link
  task automatic wait_replayed(input int id, input int limit, output longint seen);
    int replays;
    replays = int'(packets[id].replays);
    seen = -1;
    for (int i = 0; i < limit && int'(packets[id].replays) == replays; i++) begin
      @(negedge clk);
      #0.2;
    end
    if (int'(packets[id].replays) != replays) seen = cycle;
  endtask

  // tails held at the compute-engine link, in class 1 slot 10
  // With TIMEOUT 2 a complete slot has a whole tick interval for its ack, so the first packet can only
  // time out if its slot aged before its tail was granted. The early ack for the second packet
  // carries the slot's own fields, so it matches in every respect except completeness. Each slot
  // keeps its own flags, so both packets are steered to the same slot, one lap of 64 apart.
  task automatic check_held_tail();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] retransmitted;
    int tile;
    int id;
    quiesce();
    reg_write(ADDR_RETRY, 3);
    reg_write(ADDR_TIMEOUT, 2);
    set_fabric_delay(10, 20);
    ack_delay_min = 2;
    ack_delay_max = 4;
    tile = int'($urandom_range(TILES - 1));
    while (dest_used[tile]) tile = int'($urandom_range(TILES - 1));
    dest_used[tile] = 1'b1;
    reg_read(ADDR_RETRANSMITTED, value);
    retransmitted = value[15:0];

    // tail held for three tick intervals
    for (int i = 0; i < (74 - next_slot[1]) % 64; i++) void'(queue_packet(1, tile, 1));
    wait (send_q[1].size() == 0);
    tail_hold[1] = 1'b1;
    id = queue_packet(1, tile, 3);
    wait_sent(id, 200);
    if (packets[id].fate != FATE_SENT) fail("Retry, Trackers: the head of the held packet never reaches the link");
    wait_cycles(3 * 128);
    tail_hold[1] = 1'b0;
    for (int i = 0; i < 300 && packets[id].fate != FATE_DELIVERED; i++) wait_cycles(1);
    wait_cycles(300);
    reg_read(ADDR_RETRANSMITTED, value);
    if (packets[id].slot != 6'd10) fail($sformatf("Retry, Trackers: the held packet took class 1 slot %0d, planned 10", packets[id].slot));
    $display("held tail: tile %0d class 1 slot %0d held for three ticks, %0d replays, RETRANSMITTED rose by %0d", tile,
             packets[id].slot, packets[id].replays, value[15:0] - retransmitted);
    if (packets[id].fate != FATE_DELIVERED) fail("Retry, Trackers: the packet whose tail was held is never delivered");
    if (packets[id].replays != 3'd0 || value[15:0] != retransmitted)
      fail($sformatf("Retry, Trackers: the packet whose tail was held for three ticks was replayed (RETRANSMITTED rose by %0d); only complete slots can time out",
                     value[15:0] - retransmitted));

    // matching ack while the tail is held
    for (int i = 0; i < (74 - next_slot[1]) % 64; i++) void'(queue_packet(1, tile, 1));
    wait (send_q[1].size() == 0);
    tail_hold[1] = 1'b1;
    id = queue_packet(1, tile, 3);
    wait_sent(id, 200);
    wait_cycles(10);
    wait (an_queue.size() == 0);
    send_answer(id, 0, cycle + 1);
    wait_cycles(20);
    reg_read(ADDR_STATUS, status);
    $display("held tail: OUTSTANDING %0d after an ack for class 1 slot %0d before its tail", status[23:16], packets[id].slot);
    if (packets[id].slot != 6'd10) fail($sformatf("Retry, Trackers: the acked packet took class 1 slot %0d, planned 10", packets[id].slot));
    if (status[23:16] != 8'd1)
      fail($sformatf("Retry, Trackers: OUTSTANDING %0d after an ack for a slot whose tail is held; only complete slots can be acknowledged",
                     status[23:16]));
    tail_hold[1] = 1'b0;
    for (int i = 0; i < 300 && packets[id].fate != FATE_DELIVERED; i++) wait_cycles(1);
    wait_cycles(20);
    reg_read(ADDR_STATUS, status);
    if (packets[id].fate != FATE_DELIVERED || status[23:16] != 8'd0)
      fail($sformatf("Retry, Trackers: the packet acked before its tail is not retired by its receiver's ack (OUTSTANDING %0d)",
                     status[23:16]));
    reg_write(ADDR_TIMEOUT, 4);
  endtask

  // replay of one tile, in class 3 slot 61, while a trigger abandons another
  // With RETRY 1 the lost tile's slot, replayed once, is abandoned at its next nack, while the other
  // tile's slot, nacked one cycle earlier, is replayed. Their triggers fall in successive cycles, so
  // the abandonment meets the replay engine as it takes its waiting slot. A reference replay of the
  // same tile, nacked alone, gives the time from nack to link.
  task automatic check_replay_beside_abandonment();
    logic [31:0] value;
    logic [15:0] abandons;
    int replay_tile;
    int lost_tile;
    int reference_id;
    int lost_id;
    int probe_id;
    longint nack_cycle;
    longint seen;
    longint reference_delay;
    longint probe_delay;
    quiesce();
    reg_write(ADDR_RETRY, 1);
    reg_write(ADDR_TIMEOUT, 0);
    set_fabric_delay(10, 20);
    ack_delay_min = 2;
    ack_delay_max = 4;
    abandon_possible = 1'b1;
    replay_tile = int'($urandom_range(TILES - 1));
    while (dest_used[replay_tile]) replay_tile = int'($urandom_range(TILES - 1));
    dest_used[replay_tile] = 1'b1;
    lost_tile = int'($urandom_range(TILES - 1));
    while (dest_used[lost_tile]) lost_tile = int'($urandom_range(TILES - 1));
    dest_used[lost_tile] = 1'b1;
    allow_loss_to(lost_tile, 1'b0);
    resync_allowed[lost_tile] = 1'b1;
    blackhole[lost_tile] = 1'b1;
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0];

    // reference replay
    reference_id = queue_packet(3, replay_tile, 1);
    packets[reference_id].lose_first = 1'b1;
    wait_sent(reference_id, 200);
    wait_cycles(20);
    wait (an_queue.size() == 0);
    nack_cycle = cycle + 1;
    send_answer(reference_id, 1, nack_cycle);
    wait_replayed(reference_id, 100, seen);
    reference_delay = seen - nack_cycle;

    // the lost tile's first copy and its replay
    lost_id = queue_packet(1, lost_tile, 1);
    wait_sent(lost_id, 200);
    wait_cycles(20);
    wait (an_queue.size() == 0);
    send_answer(lost_id, 1, cycle + 1);
    wait_replayed(lost_id, 100, seen);
    wait_cycles(20);
    if (packets[reference_id].fate != FATE_DELIVERED || packets[lost_id].replays != 3'd1)
      fail("Retry, Replay engines: the reference replay or the lost tile's first replay did not happen");

    // nack to the replay tile, then the lost tile's second nack in the next cycle
    for (int i = 0; i < (125 - next_slot[3]) % 64; i++) void'(queue_packet(3, replay_tile, 1));
    probe_id = queue_packet(3, replay_tile, 1);
    packets[probe_id].lose_first = 1'b1;
    wait_sent(probe_id, 400);
    wait_cycles(40);
    wait (an_queue.size() == 0);
    nack_cycle = cycle + 1;
    send_answer(lost_id, 1, nack_cycle + 1);
    send_answer(probe_id, 1, nack_cycle);
    wait_replayed(probe_id, 100, seen);
    probe_delay = seen - nack_cycle;
    wait_abandons(abandons + 16'd1);
    reg_read(ADDR_ABANDON_INFO, value);
    $display("replay beside an abandonment: tile %0d replayed %0d cycles after its nack, %0d alone; tile %0d abandoned, ABANDON_INFO %08h",
             replay_tile, probe_delay, reference_delay, lost_tile, value);
    if (value != {6'd0, packets[lost_id].slot, 2'd1, packets[lost_id].seq, 10'(lost_tile)})
      fail($sformatf("Retry, Triggers: ABANDON_INFO %08h does not name the lost tile's slot", value));
    if (packets[probe_id].slot != 6'd61)
      fail($sformatf("Retry, Replay engines: the replayed packet took class 3 slot %0d, planned 61", packets[probe_id].slot));
    if (seen < 0 || probe_delay != reference_delay)
      fail($sformatf("Retry, Replay engines: the replay to tile %0d reaches the link %0d cycles after its nack, %0d without an abandonment; the abandonment of tile %0d must not abort an engine whose slot goes to another tile",
                     replay_tile, probe_delay, reference_delay, lost_tile));

    // the lost tile's sync packet
    blackhole[lost_tile] = 1'b0;
    resync_required[lost_tile] = 1'b1;
    void'(queue_packet(1, lost_tile, 1));
    reg_write(ADDR_RETRY, 3);
    reg_write(ADDR_TIMEOUT, 4);
  endtask

  // reroute before abandonment with the reset values
  task automatic check_reroute_in_search();
    logic [31:0] value;
    logic [15:0] abandons;
    int target;
    int id;
    longint written;
    stop_traffic();
    wait_port_idle();
    wait (an_queue.size() == 0);

    // source (3,5), and INIT for a fault-free mesh and sequences that start where the receivers expect
    reg_write(ADDR_TILE, make_tile(3, 5));
    command(CMD_INIT);
    settle_routes();
    reg_read(ADDR_TIMEOUT, value);
    cfg_timeout = value;
    reg_read(ADDR_RETRY, value);
    cfg_retry = value;
    reg_read(ADDR_ABANDONS, value);
    abandons = value[15:0];
    target = make_tile(9, 5);
    set_fabric_delay(10, 20);

    // The search starts 32 cycles before the command write returns here and reads the source's status
    // 257 cycles after its start, so a notice on the stream 265 cycles after the return is written
    // about 40 cycles after that read.
    command(CMD_RECOMPUTE);
    written = cycle;
    wait (cycle == written + 265);
    push_notice(make_tile(3, 5), 8'h02, 0);
    wait_cycles(2);
    id = queue_packet(0, target, 1);

    // the timeouts with the reset values outlast a search started by the notice
    value = 32'(abandons);
    for (int i = 0; i < 40 && packets[id].fate != FATE_DELIVERED && value[15:0] == abandons; i++) begin
      wait_cycles(500);
      reg_read(ADDR_ABANDONS, value);
    end
    $display("reset timeouts: TIMEOUT %0d RETRY %0d, packet to tile %0d replayed %0d times, delivered %0d, ABANDONS +%0d, %0d cycles after the command",
             cfg_timeout, cfg_retry, target, packets[id].replays, packets[id].fate == FATE_DELIVERED,
             value[15:0] - abandons, cycle - written);
    if (packets[id].fate != FATE_DELIVERED || value[15:0] != abandons)
      fail($sformatf("reset timeouts: the packet to tile %0d, whose route a notice cut during a search, is %s and ABANDONS rose by %0d; it is not rerouted before it is abandoned",
                     target, (packets[id].fate == FATE_DELIVERED) ? "delivered" : "not delivered", value[15:0] - abandons));
  endtask

  // first commit after a drained core reset while fault notices arrive
  // A request commits by cycle s + 11,998 of its first start s, and the search requested by leaving
  // reset starts in cycle 1, so it commits by cycle 11,999.
  localparam int REQUEST_COMMIT_AFTER = 11998;
  localparam int COMMIT_LIMIT = 1 + REQUEST_COMMIT_AFTER;

  // After a commit in cycle C each class's front head asks for its header from C+1, is issued its
  // lookup by C+9 and is granted by C+14 behind the other three classes. The second head of the class
  // asks from the cycle after that grant and is granted by C+28, so both are on the link by C+31.
  localparam int NEAR_AFTER_COMMIT = 31;

  int near_tiles[$];
  int near_ids[$];
  longint commit_seen = -1;
  longint commit_clear = 0;
  logic [31:0] commit_status = '0;

  // drain, rst_n low for 4 apb_pclk periods, then eight one-flit packets from cycle 20
  task automatic reset_with_near_packets();
    command(CMD_DRAIN);
    wait_port_idle();
    expect_clean_reset = 1'b1;
    core_reset(40.0);
    wait (core_cycle == 20);
    near_ids.delete();
    for (int i = 0; i < 8; i++) near_ids.push_back(queue_packet(i % CLASSES, near_tiles[i], 1));
  endtask

  // STATUS read until ROUTES is set, keeping the start of the last read that found it clear
  // The APB side sees the core leave reset through its own synchronizer, so the first read waits.
  task automatic watch_first_commit();
    logic [31:0] status;
    longint start;
    commit_seen = -1;
    commit_clear = 0;
    wait (core_cycle >= 100);
    while (commit_seen < 0 && core_cycle < 4 * COMMIT_LIMIT) begin
      start = core_cycle;
      reg_read(ADDR_STATUS, status);
      commit_status = status;
      if (status[STATUS_ROUTES]) begin
        commit_seen = core_cycle;
      end else begin
        commit_clear = start;
        // reads follow each other near the limit, so that a late commit shows as late
        if (core_cycle < COMMIT_LIMIT - 400) wait_cycles(150);
      end
    end
  endtask

  // packets of the eight that are not on the router link by a given core cycle
  function automatic int near_late(input longint limit);
    int late;
    late = 0;
    foreach (near_ids[i]) begin
      if (packets[near_ids[i]].fate != FATE_SENT && packets[near_ids[i]].fate != FATE_DELIVERED) late++;
      else if (longint'(packets[near_ids[i]].link_cycle) - cycle_zero > limit) late++;
    end
    return late;
  endfunction

  task automatic check_first_commit(input string notices);
    int late;
    $display("cycle %0d: %s, STATUS.ROUTES reads 1 in cycle %0d after the core reset (STATUS %08h)", cycle,
             notices, commit_seen, commit_status);
    // a read that starts in cycle c and finds ROUTES clear places the commit after c
    if (commit_seen < 0 || commit_clear >= COMMIT_LIMIT)
      fail($sformatf("no commit by cycle %0d after the core reset, with %s: STATUS.ROUTES %s; the search requested in cycle 0 starts in cycle 1 and must commit by cycle %0d whatever the notices (Castine-INJ interface, Path recompute)",
                     COMMIT_LIMIT, notices, (commit_seen < 0) ? "never reads 1" : $sformatf("reads 0 in a read from cycle %0d", commit_clear),
                     COMMIT_LIMIT));

    // the staged packets follow the commit onto the router link
    while (near_late(COMMIT_LIMIT + NEAR_AFTER_COMMIT) != 0 && core_cycle <= COMMIT_LIMIT + NEAR_AFTER_COMMIT) wait_cycles(10);
    late = near_late(COMMIT_LIMIT + NEAR_AFTER_COMMIT);
    if (late != 0)
      fail($sformatf("%0d of the 8 packets accepted from cycle 20 are not on the router link by cycle %0d, with %s; no flit is granted until the first commit, which must come by cycle %0d, and the staged heads then look their headers up again (Castine-INJ interface, Resets and Path lookup)",
                     late, COMMIT_LIMIT + NEAR_AFTER_COMMIT, notices, COMMIT_LIMIT));
    for (int i = 0; i < 400 && near_late(8 * COMMIT_LIMIT) != 0; i++) wait_cycles(100);
    if (near_late(8 * COMMIT_LIMIT) != 0) fail("the packets staged before the first commit never reach the router link");
  endtask

  // one notice for tile 1023 every 3,000 cycles from cycle 300, until the commit is seen or the limit passes
  task automatic commit_with_flapping_notices(input logic [7:0] first, input logic [7:0] second);
    reset_with_near_packets();
    fork
      watch_first_commit();
      for (int k = 0; ; k++) begin
        wait (core_cycle == 299 + 3000 * k || commit_seen >= 0 || core_cycle >= COMMIT_LIMIT);
        if (commit_seen >= 0 || core_cycle >= COMMIT_LIMIT) break;
        push_notice(TILES - 1, (k % 2 == 0) ? first : second, 1);
      end
    join
    if (first == second)
      check_first_commit($sformatf("a notice for tile 1023 every 3000 cycles from cycle 300, status %02h", first));
    else
      check_first_commit($sformatf("a notice for tile 1023 every 3000 cycles from cycle 300, status %02h and %02h in turn",
                                   first, second));
  endtask

  // a notice every two cycles to rows 30 and 31 from cycle 40, until the commit is seen or the limit passes
  // The search requested in cycle 0 starts in cycle s = 1. Notice n is on the stream in cycle 39 + 2n
  // and starts two cycles later. With the request's running search started in cycle t0, every notice
  // that starts by t0 is taken, then (3,470 - (t0 - s)) / 2 more, and the next 16 wait in the FIFO
  // for the commit. The stream keeps pace with that budget, so notices 1 to 1,714 start after any
  // restart (1,715 for an odd t0) and 1 to 1,735 without one. Notices 100 to 109 and 1,718 to 1,727
  // are kept in every case, and they cut the north links of twenty tiles of row 30, which the search
  // after the stream shows. The others give tiles of row 31 status bits that are not used, so that a
  // lost one leaves the map as the bench keeps it.
  localparam int NOTICE_BUDGET = 3470;
  localparam int RESTART_WINDOW = 2048;

  task automatic commit_with_notice_stream();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] measured;
    longint key;
    longint last_first;
    longint last_final;
    int count;
    int before_commit;
    int started;
    int kept;
    int kept_min;
    int kept_max;
    reset_with_near_packets();
    notice_cycles.delete();
    notice_watch = 1'b1;
    fork
      watch_first_commit();
      begin
        while (core_cycle < 40) wait_cycles(1);
        count = 0;
        while (commit_seen < 0 && core_cycle < COMMIT_LIMIT) begin
          count++;
          if (count >= 100 && count <= 109) push_notice(make_tile(count - 80, 30), 8'h01, 0);
          else if (count >= 1718 && count <= 1727) push_notice(make_tile(count - 1718, 30), 8'h01, 0);
          else push_notice(make_tile(count % 32, 31), 8'h10, 0);
          wait_cycles(2);
        end
      end
    join

    // the length of the committed search, read before the next search can commit
    reg_read(ADDR_SEARCH_CYCLES, measured);
    wait_cycles(4);
    notice_watch = 1'b0;
    check_first_commit("a notice every two cycles to rows 30 and 31 from cycle 40");

    // lost notices
    // The commit falls after cycle commit_clear and before commit_seen, and SEARCH_CYCLES counts it
    // from t0. A restart follows a write after the source cycle s + 256 and before s + 2,048, so t0 is
    // s or in s + 258 to s + 2,048. Each t0 that fits gives the notices kept.
    last_first = commit_clear + 2 - longint'(measured[15:0]);
    last_final = commit_seen - longint'(measured[15:0]);
    if (last_first < 1) last_first = 1;
    if (last_final > 1 + RESTART_WINDOW) last_final = 1 + RESTART_WINDOW;
    kept_min = notice_cycles.num();
    kept_max = 0;
    for (longint t0 = last_first; t0 <= last_final; t0++) begin
      if (t0 > 1 && t0 < 259) continue;
      started = 0;
      if (notice_cycles.first(key)) begin
        do begin
          if (key - cycle_zero + 2 <= t0) started++;
        end while (notice_cycles.next(key));
      end
      kept = started + (NOTICE_BUDGET - int'(t0 - 1)) / 2 + 16;
      if (kept < kept_min) kept_min = kept;
      if (kept > kept_max) kept_max = kept;
    end
    before_commit = 0;
    if (notice_cycles.first(key)) begin
      do begin
        if (key - cycle_zero < commit_clear) before_commit++;
      end while (notice_cycles.next(key));
    end
    reg_read(ADDR_NOTICES_LOST, value);
    reg_read(ADDR_STATUS, status);
    $display("%0d notices in the stream, SEARCH_CYCLES %0d puts the request's last start in cycle %0d to %0d, so %0d to %0d are kept before the commit, and %0d arrive before cycle %0d, which precedes the commit; NOTICES_LOST %0d, NOTICE_LOST %0d",
             notice_cycles.num(), measured[15:0], last_first, last_final, kept_min, kept_max, before_commit, commit_clear,
             value[15:0], status[STATUS_NOTICE_LOST]);
    if (kept_max == 0)
      fail($sformatf("SEARCH_CYCLES %0d with the commit after cycle %0d and before cycle %0d puts the last start neither in cycle 1 nor in cycles 259 to %0d (Castine-INJ interface, Path recompute)",
                     measured[15:0], commit_clear, commit_seen, 1 + RESTART_WINDOW));
    if (status[STATUS_NOTICE_LOST] != (value[15:0] != 16'd0))
      fail($sformatf("STATUS.NOTICE_LOST %0d with NOTICES_LOST %0d since the core reset; every lost notice sets it (Castine-INJ interface, Path recompute)",
                     status[STATUS_NOTICE_LOST], value[15:0]));
    if (int'(value[15:0]) < before_commit - kept_max)
      fail($sformatf("NOTICES_LOST %0d, but %0d notices reached the port before the commit, of which at most %0d start within the notice budget or wait in the FIFO (Castine-INJ interface, Path recompute)",
                     value[15:0], before_commit, kept_max));
    if (int'(value[15:0]) > notice_cycles.num() - kept_min)
      fail($sformatf("NOTICES_LOST %0d of %0d notices, but at least %0d start within the notice budget or wait in the FIFO (Castine-INJ interface, Path recompute)",
                     value[15:0], notice_cycles.num(), kept_min));

    // the kept notices in the routes of the last commit
    settle_rule = "a notice that is not lost must be in the routes of a later commit (Castine-INJ interface, Path recompute): ";
    settle_routes();
    settle_rule = "";
  endtask

  task automatic check_commit_under_notices();
    int source;
    int count;
    stop_traffic();
    wait_port_idle();
    wait (an_queue.size() == 0);

    // fault-free mesh, a source near the middle and 63 credits, all loaded by the core resets below
    count = 0;
    for (int t = 0; t < TILES; t++) begin
      if (fault_map[t][3:0] != 4'd0) begin
        push_notice(t, 8'h00, 2 * count);
        count++;
      end
    end
    source = make_tile(15, 15);
    reg_write(ADDR_TILE, source);
    reg_write(ADDR_CREDIT, 32'h3F3F3F3F);
    near_tiles.delete();
    for (int dir = 0; dir < 4; dir++) near_tiles.push_back(neighbour(source, dir));
    for (int dir = 0; dir < 4; dir++) near_tiles.push_back(neighbour(neighbour(source, dir), (dir + 1) % 4));
    set_fabric_delay(10, 40);

    commit_with_flapping_notices(8'h02, 8'h00);
    commit_with_flapping_notices(8'h10, 8'h10);
    commit_with_notice_stream();
  endtask

  // start-up of the integration notes: both resets, TILE and CREDIT, INIT and the first commit
  task automatic start_up(input int tile, input logic [31:0] credit);
    stop_traffic();
    command(CMD_DRAIN);
    wait_port_idle();
    wait (transit.size() == 0 && an_queue.size() == 0);
    expect_clean_reset = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    cfg_tile = 32'd0;
    cfg_credit = 32'h10101010;
    cfg_timeout = 32'd15;
    cfg_retry = 32'd7;
    #50.0;
    apb_presetn = 1'b1;
    wait (apb_sync2 == 1'b1);
    repeat (2) @(posedge apb_pclk);
    reg_write(ADDR_TILE, 32'(tile));
    reg_write(ADDR_CREDIT, credit);
    #0.7;
    rst_n = 1'b1;
    wait_core_running();
    command(CMD_INIT);
    settle_routes();
  endtask

  // about one tile in six with one or two failed links, each link failed from both ends
  function automatic int scatter_faults(ref logic [7:0] plan [TILES]);
    int tile;
    int dir;
    int side;
    int links;
    int faulty;
    for (int t = 0; t < TILES; t++) plan[t] = 8'h00;
    links = 0;
    while (links < 88) begin
      tile = int'($urandom_range(TILES - 1));
      dir = int'($urandom_range(3));
      side = neighbour(tile, dir);
      if (side < 0 || plan[tile][dir]) continue;
      if ($countones(plan[tile][3:0]) == 2 || $countones(plan[side][3:0]) == 2) continue;
      plan[tile][dir] = 1'b1;
      plan[side][(dir + 2) % 4] = 1'b1;
      links++;
    end
    faulty = 0;
    for (int t = 0; t < TILES; t++) if (plan[t] != 8'h00) faulty++;
    return faulty;
  endfunction

  // a packet to every other tile, delivered where the reference search reaches it and dropped elsewhere
  task automatic probe_every_tile(input string origin);
    logic [31:0] value;
    logic [15:0] dropped_before;
    int ids[$];
    int unreached;
    int undelivered;
    int guard;
    reg_read(ADDR_DROPPED, value);
    dropped_before = value[15:0];
    unreached = 0;
    for (int t = 0; t < TILES; t++) begin
      if (t == int'(core_tile)) continue;
      ids.push_back(queue_packet(t % CLASSES, t, 1));
      packets[ids[$]].may_drop = !ref_route[t][63];
      if (!ref_route[t][63]) unreached++;
    end
    guard = 0;
    while (send_q[0].size() + send_q[1].size() + send_q[2].size() + send_q[3].size() != 0 && guard < 4000) begin
      wait_cycles(10);
      guard++;
    end
    undelivered = 0;
    foreach (ids[i]) begin
      if (!ref_route[packets[ids[i]].dest][63]) continue;
      for (int k = 0; k < 2000 && packets[ids[i]].fate != FATE_DELIVERED; k++) wait_cycles(1);
      if (packets[ids[i]].fate != FATE_DELIVERED) undelivered++;
    end
    reg_read(ADDR_DROPPED, value);
    $display("%s: %0d tiles probed, %0d without a route of seven segments, %0d of the others not delivered, DROPPED rose by %0d",
             origin, ids.size(), unreached, undelivered, value[15:0] - dropped_before);
    if (undelivered != 0)
      fail($sformatf("%s: %0d tiles that have a route of at most seven segments over the notices' faults do not get their packets (Castine-INJ interface, Path recompute)",
                     origin, undelivered));
    if (value[15:0] - dropped_before != 16'(unreached))
      fail($sformatf("%s: DROPPED rose by %0d, %0d tiles have no route of seven segments over the notices' faults",
                     origin, value[15:0] - dropped_before, unreached));
  endtask

  // lost notices since INIT
  task automatic expect_no_lost_notice(input string origin, output bit clean);
    logic [31:0] value;
    logic [31:0] status;
    wait (an_queue.size() == 0);
    wait_cycles(40);
    reg_read(ADDR_NOTICES_LOST, value);
    reg_read(ADDR_STATUS, status);
    $display("%s: NOTICES_LOST %0d, NOTICE_LOST %0d", origin, value[15:0], status[STATUS_NOTICE_LOST]);
    clean = value[15:0] == 16'd0 && !status[STATUS_NOTICE_LOST];
    if (!clean)
      fail($sformatf("%s: NOTICES_LOST %0d and NOTICE_LOST %0d, but notices at one every two cycles or slower are taken without loss while the search request lets them start (Castine-INJ interface, Path recompute)",
                     origin, value[15:0], status[STATUS_NOTICE_LOST]));
  endtask

  // a whole fault map after INIT, one notice every two cycles from the first start of INIT's search
  // INIT runs from 32 cycles before the command write returns here, so its search starts 224 cycles
  // after the return, and notice k is on the stream 2k cycles later.
  localparam int INIT_SEARCH_AFTER = 224;

  task automatic map_after_init(input int source);
    logic [7:0] plan [TILES];
    logic [31:0] status;
    longint first_start;
    longint start;
    longint clear_seen;
    longint commit_by;
    int faulty;
    bit clean;
    string origin;
    start_up(source, 32'h3F3F3F3F);
    faulty = scatter_faults(plan);
    command(CMD_INIT);
    first_start = cycle + INIT_SEARCH_AFTER;
    for (int t = 0; t < TILES; t++) push_notice(t, plan[t], INIT_SEARCH_AFTER + 2 * t);
    origin = $sformatf("whole map after INIT from tile %0d", source);

    // STATUS until ROUTES, which INIT cleared
    clear_seen = -1;
    commit_by = -1;
    while (commit_by < 0 && cycle < first_start + 2 * COMMIT_LIMIT) begin
      start = cycle;
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_ROUTES]) commit_by = cycle;
      else clear_seen = start;
    end
    $display("%s: 1024 notices, %0d tiles with failed links, from cycle %0d; STATUS.ROUTES clear at cycle %0d and set by cycle %0d",
             origin, faulty, first_start, clear_seen, commit_by);
    if (commit_by < 0 || clear_seen - first_start >= REQUEST_COMMIT_AFTER)
      fail($sformatf("%s: no commit by cycle s + 11,998 (s = %0d); a search request must commit within 11,999 cycles of its first start whatever the notices (Castine-INJ interface, Path recompute)",
                     origin, first_start));
    expect_no_lost_notice(origin, clean);

    // probes over a map that the port does not hold would only repeat the loss, so they follow a clean one
    settle_rule = "a notice that is not lost must be in the routes of a later commit (Castine-INJ interface, Path recompute): ";
    settle_routes();
    settle_rule = "";
    if (clean) probe_every_tile(origin);
  endtask

  // 542 notices at one every four cycles after start-up, the last 29 after the restart window
  task automatic slow_map_after_start_up(input int source);
    logic [7:0] plan [TILES];
    int order[$];
    int faulty;
    bit clean;
    string origin;
    start_up(source, 32'h3F3F3F3F);
    void'(scatter_faults(plan));
    for (int t = 0; t < TILES; t++) order.push_back(t);
    order.shuffle();
    faulty = 0;
    for (int k = 0; k < 542; k++) begin
      push_notice(order[k], plan[order[k]], 10 + 4 * k);
      if (plan[order[k]] != 8'h00) faulty++;
    end
    origin = $sformatf("542 notices after start-up from tile %0d", source);
    $display("%s: %0d of them for tiles with failed links", origin, faulty);
    expect_no_lost_notice(origin, clean);

    // the map in the routes, and probes after a clean one
    settle_rule = "a notice that is not lost must be in the routes of a later commit (Castine-INJ interface, Path recompute): ";
    settle_routes();
    settle_rule = "";
    if (clean) probe_every_tile(origin);
  endtask

  // a whole fault map at the notice rate, from 2,100 cycles after the first start of a search that
  // one notice requested
  // The notice is on the stream in cycle a, is written in a + 3 and requests the search, which starts
  // in s = a + 4. No notice is written in the restart window, so the search is never restarted and
  // SEARCH_CYCLES of its commit counts from s.
  localparam int LATE_MAP_AFTER = 2100;

  function automatic int tile_distance(input int from, input int to);
    int dx;
    int dy;
    dx = tile_x(from) - tile_x(to);
    dy = tile_y(from) - tile_y(to);
    return ((dx < 0) ? -dx : dx) + ((dy < 0) ? -dy : dy);
  endfunction

  task automatic map_late_in_search(input int source);
    logic [7:0] plan [TILES];
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0] epoch;
    longint first_start;
    longint start;
    longint old_seen;
    longint commit_by;
    longint commit;
    int far;
    int faulty;
    bit clean;
    string origin;
    start_up(source, 32'h3F3F3F3F);
    reg_read(ADDR_STATUS, status);
    epoch = status[15:8];
    faulty = scatter_faults(plan);

    // the tile with failed links farthest from the source
    far = -1;
    for (int t = 0; t < TILES; t++) begin
      if (plan[t] == 8'h00) continue;
      if (far < 0 || tile_distance(t, source) > tile_distance(far, source)) far = t;
    end
    push_notice(far, plan[far], 10);
    first_start = cycle + 14;
    for (int t = 0; t < TILES; t++) push_notice(t, plan[t], 14 + LATE_MAP_AFTER + 2 * t);
    origin = $sformatf("whole map from %0d cycles after a first start, from tile %0d", LATE_MAP_AFTER, source);

    // STATUS until the epoch moves on, then the length of that search
    old_seen = -1;
    commit_by = -1;
    while (commit_by < 0 && cycle < first_start + 2 * COMMIT_LIMIT) begin
      start = cycle;
      reg_read(ADDR_STATUS, status);
      if (status[15:8] != epoch) commit_by = cycle;
      else old_seen = start;
    end
    reg_read(ADDR_SEARCH_CYCLES, value);
    commit = first_start + longint'(value[15:0]) - 1;
    $display("%s: notice for tile %0d in cycle %0d, first start %0d, 1024 notices from cycle %0d, %0d tiles with failed links",
             origin, far, first_start - 4, first_start, first_start + LATE_MAP_AFTER, faulty);
    $display("%s: epoch %0d seen in cycle %0d and %0d by cycle %0d, SEARCH_CYCLES %0d, commit in cycle s + %0d",
             origin, epoch, old_seen, status[15:8], commit_by, value[15:0], commit - first_start);
    if (commit_by < 0 || old_seen - first_start >= REQUEST_COMMIT_AFTER)
      fail($sformatf("%s: no commit by cycle s + 11,998 (s = %0d); a search request must commit within 11,999 cycles of its first start whatever the notices (Castine-INJ interface, Path recompute)",
                     origin, first_start));
    else if (commit < old_seen - 1 || commit > commit_by)
      fail($sformatf("%s: SEARCH_CYCLES %0d puts the commit in cycle %0d, but STATUS shows it between cycles %0d and %0d; no notice was written in the restart window, so the search runs from s to its commit",
                     origin, value[15:0], commit, old_seen, commit_by));
    if (int'(value[15:0]) > 11999)
      fail($sformatf("%s: SEARCH_CYCLES %0d from the first start; a search request must commit within 11,999 cycles whatever the notices (Castine-INJ interface, Path recompute)",
                     origin, value[15:0]));
    expect_no_lost_notice(origin, clean);

    // the map in the routes, and probes after a clean one
    settle_rule = "a notice that is not lost must be in the routes of a later commit (Castine-INJ interface, Path recompute): ";
    settle_routes();
    settle_rule = "";
    if (clean) probe_every_tile(origin);
  endtask

  // the notice budget of a restarted request
  // A notice requests a search with its first start in s, and a notice for the source tile, written
  // in cycle s + 1,599, restarts it in t0 = s + 1,600. From s + 2,050, after the restart window, 1,000
  // notices at one every two cycles carry each tile's status unchanged. (3,470 - 1,600) / 2 = 935 of
  // them start, 16 wait in the FIFO and the rest are lost, because the commit comes after the last.
  localparam int RESTART_AFTER = 1600;
  localparam int BUDGET_STREAM = 1000;

  task automatic budget_after_restart();
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0] epoch;
    longint first_start;
    longint last_start;
    longint last_notice;
    longint start;
    longint old_seen;
    longint commit_by;
    longint commit;
    int source;
    int far;
    int taken;
    int expected;
    logic [15:0] lost_before;
    string origin;
    wait (transit.size() == 0 && an_queue.size() == 0);
    reg_read(ADDR_NOTICES_LOST, value);
    lost_before = value[15:0];
    reg_read(ADDR_STATUS, status);
    epoch = status[15:8];
    source = int'(core_tile);
    far = make_tile(31 - tile_x(source), 31 - tile_y(source));

    // acks share the an_ stream, so the notices go out on an idle port and keep their cycles
    push_notice(far, fault_map[far], 10);
    first_start = cycle + 14;
    last_start = first_start + RESTART_AFTER;
    push_notice(source, fault_map[source], 14 + RESTART_AFTER - 4);
    for (int n = 0; n < BUDGET_STREAM; n++) push_notice(n, fault_map[n], 14 + RESTART_WINDOW + 2 + 2 * n);
    last_notice = first_start + RESTART_WINDOW + 2 + 2 * (BUDGET_STREAM - 1);
    taken = (NOTICE_BUDGET - RESTART_AFTER) / 2;
    expected = BUDGET_STREAM - taken - 16;
    origin = $sformatf("restart %0d cycles after the first start, from tile %0d", RESTART_AFTER, source);

    // STATUS until the epoch moves on, then the length of the search from its restart
    old_seen = -1;
    commit_by = -1;
    while (commit_by < 0 && cycle < first_start + 2 * COMMIT_LIMIT) begin
      start = cycle;
      reg_read(ADDR_STATUS, status);
      if (status[15:8] != epoch) commit_by = cycle;
      else old_seen = start;
    end
    reg_read(ADDR_SEARCH_CYCLES, value);
    commit = last_start + longint'(value[15:0]) - 1;
    $display("%s: first start %0d, restart %0d, %0d notices from cycle %0d to %0d; epoch %0d seen in cycle %0d, SEARCH_CYCLES %0d, commit in cycle s + %0d",
             origin, first_start, last_start, BUDGET_STREAM, first_start + RESTART_WINDOW + 2, last_notice, epoch, old_seen,
             value[15:0], commit - first_start);
    if (commit_by < 0 || old_seen - first_start >= REQUEST_COMMIT_AFTER)
      fail($sformatf("%s: no commit by cycle s + 11,998 (s = %0d); a search request must commit within 11,999 cycles of its first start whatever the notices (Castine-INJ interface, Path recompute)",
                     origin, first_start));
    else if (commit < old_seen - 1 || commit > commit_by)
      fail($sformatf("%s: SEARCH_CYCLES %0d puts the commit in cycle %0d, but STATUS shows it between cycles %0d and %0d; the notice for the source tile written in cycle s + %0d restarts the search (Castine-INJ interface, Path recompute)",
                     origin, value[15:0], commit, old_seen, commit_by, RESTART_AFTER - 1));
    if (old_seen < last_notice)
      fail($sformatf("%s: the commit is not seen after the last notice in cycle %0d, so the losses are not settled", origin, last_notice));

    // losses from the budget of the restarted search
    reg_read(ADDR_NOTICES_LOST, value);
    reg_read(ADDR_STATUS, status);
    $display("%s: %0d notices start within the budget and 16 wait, NOTICES_LOST rose by %0d, NOTICE_LOST %0d", origin, taken,
             value[15:0] - lost_before, status[STATUS_NOTICE_LOST]);
    if (int'(value[15:0] - lost_before) != expected || !status[STATUS_NOTICE_LOST])
      fail($sformatf("%s: NOTICES_LOST rose by %0d and NOTICE_LOST reads %0d, but %0d of the %0d notices start within the budget of a search restarted %0d cycles after its first start and 16 wait, so %0d are lost (Castine-INJ interface, Path recompute)",
                     origin, value[15:0] - lost_before, status[STATUS_NOTICE_LOST], taken, BUDGET_STREAM, RESTART_AFTER, expected));

    settle_rule = "a notice that is not lost must be in the routes of a later commit (Castine-INJ interface, Path recompute): ";
    settle_routes();
    settle_rule = "";
  endtask

  // a stale class 0 head to bank_tile at its front, looked up while class 1 streams to the bank
  // The head asks for the bank in every cycle from C+1, after the commit in cycle C, so its lookup is
  // issued by C+9, its header returns by C+10 and it is granted by C+12, behind at most one class 1 flit.
  task automatic stale_head_under_stream(input int bank_tile, input int length, input int searches);
    int head;
    int stream[$];
    longint credits[$];
    longint notice_cycle;
    longint commit_cycle;

    // class 0 spends its credit, then a routed head waits at its front
    wait (router_free[0] == int'(core_credit[5:0]));
    credit_hold[0] = 1'b1;
    for (int i = 0; i < int'(core_credit[5:0]); i++) void'(queue_packet(0, bank_tile, 1));
    wait (router_free[0] == 0);
    head = queue_packet(0, bank_tile, 1);
    wait (packets[head].fate == FATE_ACCEPTED);
    wait (transit.size() == 0 && an_queue.size() == 0);
    wait_cycles(10);

    // A notice that leaves the map as it is starts a search in cycle n+4, and RECOMPUTE written
    // while that search runs starts the next one in the cycle after its commit.
    notice_cycle = cycle + 2;
    push_notice(1023, fault_map[1023], 2);
    if (searches > 1) begin
      command(CMD_RECOMPUTE);
      if (cycle >= notice_cycle + 4 + length) fail("lookup under stream: RECOMPUTE completes after the first search has ended");
    end
    commit_cycle = notice_cycle + searches * length + 3;
    wait (cycle == commit_cycle + 1);

    // one class 1 packet per cycle to the bank from the cycle after the commit, and class 0's credit back
    for (int i = 0; i < 1500; i++) stream.push_back(queue_packet(1, bank_tile, 1));
    credits = credit_due[0];
    credit_due[0].delete();
    foreach (credits[i]) credit_due[0].push_back(commit_cycle + 1 + i);
    credit_hold[0] = 1'b0;
    wait (packets[stream[1499]].fate != FATE_QUEUED);
    wait_sent(head, 200);
    $display("lookup under stream: search of %0d cycles committed in cycle %0d, class 0 head to tile %0d on the link in cycle %0d", length,
             commit_cycle, bank_tile, packets[head].link_cycle);
    if (packets[head].fate == FATE_ACCEPTED || longint'(packets[head].link_cycle) > commit_cycle + 15)
      fail($sformatf("lookup under stream: class 0 head to bank %0d on the link %0d cycles after the commit in cycle %0d while class 1 streams to the bank, but its lookup is due within 8 cycles of its request, so the bound is 15 (Castine-INJ interface, Path lookup)",
                     bank_tile % 4, longint'(packets[head].link_cycle) - commit_cycle, commit_cycle));
    wait (transit.size() == 0 && an_queue.size() == 0);
  endtask

  // lookup ageing under a stream of arrivals to one bank
  task automatic check_lookup_ageing();
    logic [31:0] value;
    logic [7:0] epoch;
    int bank_tile;
    int other_tile;
    int replayed;
    int length;
    int searches;
    int stream[$];
    longint nack_cycle;
    longint replay_cycle;
    stop_traffic();
    wait_port_idle();

    // only tiles (0,0) to (5,0) are reachable, so each search is short; (1,0) and (5,0) are in bank 1
    bank_tile = 1;
    other_tile = 5;
    for (int x = 0; x < 5; x++) push_notice(x, 8'h01, 4 * x);
    push_notice(other_tile, 8'h03, 20);
    settle_routes();
    reg_read(ADDR_SEARCH_CYCLES, value);
    length = int'(value[15:0]);
    set_fabric_delay(4, 10);
    ack_delay_min = 2;
    ack_delay_max = 4;
    offer_pct = 100;
    stale_head_under_stream(bank_tile, length, 2);

    // A nack in cycle t makes the engine request its lookup in t+9. With that lookup issued within
    // 16 cycles it is READY by t+27, and the class 1 head that lost the bank to it holds class 1
    // within STAGE_DEPTH cycles, so the replayed head is on the link by about t+32. The stream goes
    // to another tile of the bank, because the replay list holds new heads to the replayed tile.
    stream.delete();
    for (int i = 0; i < 300; i++) stream.push_back(queue_packet(1, other_tile, 1));
    wait (packets[stream[20]].fate != FATE_QUEUED);
    replayed = queue_packet(2, bank_tile, 1);
    packets[replayed].corrupt_first = 1'b1;
    wait_sent(replayed, 100);
    nack_cycle = 0;
    for (int i = 0; i < 100 && nack_cycle == 0; i++) begin
      @(negedge clk);
      #0.2;
      if (an_valid && an_type == 2'd1 && an_tc == 2'd2 && an_slot == packets[replayed].slot) nack_cycle = cycle;
    end
    replay_cycle = 0;
    for (int i = 0; i < 400 && replay_cycle == 0; i++) begin
      @(negedge clk);
      #0.2;
      if (packets[replayed].replays != 0) replay_cycle = cycle;
    end
    $display("lookup under stream: replay engine nacked in cycle %0d, replayed head on the link in cycle %0d", nack_cycle, replay_cycle);
    if (nack_cycle == 0 || replay_cycle == 0 || replay_cycle - nack_cycle > 40)
      fail($sformatf("lookup under stream: replayed head to bank 1 on the link %0d cycles after its nack, bound 40, while class 1 streams to the bank",
                     replay_cycle - nack_cycle));
    foreach (stream[i]) wait_sent(stream[i], 400);
    wait (transit.size() == 0 && an_queue.size() == 0);

    // the same head to (4,0) in bank 0, with table set B active from the last commit on
    // Set A is active at epoch 0 and every commit changes the set, so set B is active at an odd epoch.
    reg_read(ADDR_STATUS, value);
    epoch = value[15:8];
    searches = epoch[0] ? 2 : 1;
    stale_head_under_stream(make_tile(4, 0), length, searches);
    reg_read(ADDR_STATUS, value);
    if (value[15:8] != epoch + 8'(searches) || !value[8])
      fail($sformatf("epoch %0d after %0d searches from epoch %0d, so table set B was not active for the bank 0 stream",
                     value[15:8], searches, epoch));
  endtask

  // search reach from tile 0
  task automatic send_reach_probes(input int tiles[$], input int tc, output int ids[$]);
    int last;
    ids.delete();
    foreach (tiles[i]) begin
      ids.push_back(queue_packet(tc, tiles[i], 1));
      packets[ids[i]].may_drop = 1'b1;
    end
    last = queue_packet(tc, make_tile(1, 0), 1);
    wait_sent(last, 3000);
    for (int i = 0; i < 400 && packets[last].fate != FATE_DELIVERED; i++) wait_cycles(1);
    foreach (ids[i]) begin
      for (int k = 0; k < 400 && packets[ids[i]].fate == FATE_SENT; k++) wait_cycles(1);
    end
  endtask

  task automatic check_search_reach();
    logic [7:0] plan [TILES];
    logic [31:0] value;
    logic [15:0] dropped_before;
    int probes[$];
    int ids[$];
    int count;
    int reached;
    int unreached;
    int side;
    int tile;
    int dir;
    stop_traffic();
    wait_port_idle();

    // three links failed from both ends, packets to (4,4) and (2,4)
    // INIT restarts the sequence table, because the receivers keep one sequence per source.
    reg_write(ADDR_TILE, 0);
    command(CMD_INIT);
    wait_cycles(300);
    push_notice(make_tile(0, 1), 8'h01, 0);
    push_notice(make_tile(0, 2), 8'h04, 4);
    push_notice(make_tile(1, 2), 8'h01, 8);
    push_notice(make_tile(1, 3), 8'h04, 12);
    push_notice(make_tile(2, 3), 8'h01, 16);
    push_notice(make_tile(2, 4), 8'h04, 20);
    wait_cycles(30);
    command(CMD_RECOMPUTE);
    settle_routes();
    set_fabric_delay(10, 30);
    probes.delete();
    probes.push_back(make_tile(4, 4));
    probes.push_back(make_tile(2, 4));
    reg_read(ADDR_DROPPED, value);
    dropped_before = value[15:0];
    send_reach_probes(probes, 0, ids);
    foreach (ids[i]) begin
      if (packets[ids[i]].fate != FATE_DELIVERED)
        fail($sformatf("reachable routes: the packet to tile (%0d,%0d) is not delivered, although a route of %0d segments crosses no faulty link",
                       tile_x(probes[i]), tile_y(probes[i]), ref_route[probes[i]][62:60]));
    end
    reg_read(ADDR_DROPPED, value);
    if (value[15:0] != dropped_before) fail($sformatf("reachable routes: DROPPED rose by %0d for two reachable tiles", value[15:0] - dropped_before));

    // random faults inside the 8 x 8 corner, fenced so that each search covers only the corner
    // The link from (0,0) to (1,0) stays open, because the packet that closes each batch goes to (1,0).
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < TILES; t++) plan[t] = 8'h00;
      for (int k = 0; k < TILES * 2; k++) begin
        tile = k / 2;
        dir = k % 2;
        if (tile_x(tile) > 7 || tile_y(tile) > 7) continue;
        if (tile_x(tile) == 7) plan[tile][DIR_EAST] = 1'b1;
        if (tile_y(tile) == 7) plan[tile][DIR_NORTH] = 1'b1;
        side = neighbour(tile, dir);
        if (side < 0 || tile_x(side) > 7 || tile_y(side) > 7) continue;
        if (tile == 0 && dir == DIR_EAST) continue;
        if ($urandom_range(99) < 30) begin
          plan[tile][dir] = 1'b1;
          plan[side][dir + 2] = 1'b1;
        end
      end
      count = 0;
      for (int t = 0; t < TILES; t++) begin
        if (plan[t] != fault_map[t]) begin
          push_notice(t, plan[t], 6 * count);
          count++;
        end
      end
      settle_routes();
      probes.delete();
      reached = 0;
      for (int t = 2; t < TILES; t++) begin
        if (tile_x(t) > 7 || tile_y(t) > 7) continue;
        probes.push_back(t);
        if (ref_route[t][63]) reached++;
      end
      unreached = probes.size() - reached;
      reg_read(ADDR_DROPPED, value);
      dropped_before = value[15:0];
      send_reach_probes(probes, round, ids);
      count = 0;
      foreach (ids[i]) begin
        if (ref_route[probes[i]][63] && packets[ids[i]].fate != FATE_DELIVERED) begin
          count++;
          if (count <= 3)
            fail($sformatf("reachable routes: tile (%0d,%0d) has a route of %0d segments that crosses no faulty link, and its packet is not delivered",
                           tile_x(probes[i]), tile_y(probes[i]), ref_route[probes[i]][62:60]));
        end
        if (!ref_route[probes[i]][63] && packets[ids[i]].fate != FATE_DROPPED)
          fail($sformatf("reachable routes: tile (%0d,%0d) has no route of seven segments, and its packet is not dropped",
                         tile_x(probes[i]), tile_y(probes[i])));
      end
      reg_read(ADDR_DROPPED, value);
      $display("R7 round %0d: %0d of %0d corner tiles reachable, %0d of them not delivered, DROPPED rose by %0d", round,
               reached, probes.size(), count, value[15:0] - dropped_before);
      if (value[15:0] - dropped_before != 16'(unreached))
        fail($sformatf("reachable routes: DROPPED rose by %0d, %0d corner tiles have no route of seven segments",
                       value[15:0] - dropped_before, unreached));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "one_class": test_one_class();
      "recompute": test_recompute();
      "latency": test_latency();
      "retry": test_retry();
      "resets": test_resets();
      "drain_reset": test_drain_reset();
      "weights": test_weights();
      "review": test_review();
      "credit_reset": test_credit_reset();
      "resync_floor": test_resync_floor();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d cycles, %0d mismatches, %0d errors", cycle, mismatches, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
