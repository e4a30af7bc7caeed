module castine_inj #(
  parameter int STAGE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ce_valid,
  input  logic [1:0]   ce_tc,
  input  logic [9:0]   ce_dest,
  input  logic         ce_last,
  input  logic [255:0] ce_data,
  output logic [3:0]   ce_ready,

  input  logic         an_valid,
  input  logic [1:0]   an_type,
  input  logic [1:0]   an_tc,
  input  logic [5:0]   an_slot,
  input  logic [7:0]   an_seq,
  input  logic [9:0]   an_tile,
  input  logic [7:0]   an_status,

  output logic         rt_valid,
  output logic [1:0]   rt_tc,
  output logic         rt_head,
  output logic         rt_tail,
  output logic [63:0]  rt_route,
  output logic [9:0]   rt_src,
  output logic [7:0]   rt_seq,
  output logic [5:0]   rt_slot,
  output logic [255:0] rt_data,
  output logic [31:0]  rt_crc,
  input  logic [3:0]   rt_credit,

  input  logic         wsi_valid,
  input  logic [511:0] wsi_data,
  output logic         wso_valid,
  output logic [511:0] wso_data,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets and cycle 0
  logic        reset;
  logic [10:0] unit_reset;
  logic        unit_reset_next;
  logic        apb_reset;
  logic reset_previous;
  logic core_start;

  // configuration and commands
  logic [9:0]  cfg_tile;
  logic [3:0]  cfg_timeout;
  logic [2:0]  cfg_retry_limit;
  logic [23:0] cfg_credit_load;
  logic        command_init;
  logic        command_drain;
  logic        command_resume;
  logic        command_recompute;
  logic        command_clear;

  // status
  logic        routes_ready;
  logic        searching;
  logic        init_busy;
  logic [7:0]  epoch;
  logic        notice_lost_flag;
  logic [15:0] notices_lost;
  logic [15:0] search_cycles;
  logic        draining;
  logic        idle;
  logic        abandoned_flag;
  logic        resync_lost_flag;
  logic [7:0]  outstanding;
  logic [15:0] dropped;
  logic [15:0] abandons;
  logic [25:0] abandon_info;
  logic [15:0] retransmitted;
  logic [15:0] framing;

  // staging
  logic [3:0]    stage_write;
  logic          stage_write_head;
  logic          stage_write_last;
  logic [3:0]    head_open;
  logic [7:0]    stage_count_next;
  logic [3:0]    drop_next;
  logic [3:0]    dropped_head;
  logic [3:0]    front_head;
  logic [3:0]    front_last;
  logic [39:0]   front_dest;
  logic [3:0]    front_old_next;
  logic [3:0]    front_head_next;
  logic [3:0]    front_dropping_next;
  logic [3:0]    front_routed_next;
  logic [3:0]    front_held_next;
  logic [3:0]    stale_request;
  logic [39:0]   stale_dest;
  logic [1023:0] granted_data;
  logic [255:0]  granted_header;

  // lookup and recompute
  logic         active_set;
  logic         epoch_change;
  logic         arrival_issued;
  logic [3:0]   stale_issued;
  logic [3:0]   replay_issued;
  logic [63:0]  arrival_header;
  logic         arrival_current;
  logic         arrival_routed;
  logic         arrival_void;
  logic [255:0] stale_header;
  logic [3:0]   stale_current;
  logic [3:0]   stale_routed;
  logic [3:0]   stale_void;
  logic [255:0] replay_lookup_header;
  logic [3:0]   replay_current;
  logic [3:0]   replay_void;
  logic [3:0]   table_write_enable;
  logic [31:0]  table_write_address;
  logic [255:0] table_write_header;
  logic         table_read_enable;
  logic [9:0]   table_read_tile;
  logic [63:0]  table_read_header;
  logic         seq_clear_enable;
  logic [6:0]   seq_clear_address;

  // grant
  logic       routes_ok_next;
  logic [3:0] grant_new_next;
  logic       grant_valid;
  logic [1:0] grant_class;
  logic       grant_replay;
  logic [3:0] grant_new;
  logic [3:0] grant_retry;
  logic       grant_head;
  logic       grant_tail;
  logic [9:0] grant_dest;

  // retry and link
  logic [3:0]    replay_request;
  logic [39:0]   replay_request_dest;
  logic [3:0]    slots_ok_next;
  logic [3:0]    log_ok_next;
  logic          span_ok_next;
  logic [3:0]    replay_ready;
  logic [3:0]    replay_ready_next;
  logic [3:0]    replay_entering;
  logic [3:0]    replay_first;
  logic [3:0]    replay_first_next;
  logic [3:0]    replay_last;
  logic [3:0]    replay_list_valid_next;
  logic [39:0]   replay_list_dest_next;
  logic [3:0]    resync_sent_next;
  logic [39:0]   resync_dest_next;
  logic [3:0]    resync_far_next;
  logic          tracker_empty;
  logic [5:0]    new_slot;
  logic          new_sync;
  logic [7:0]    new_seq;
  logic [63:0]   new_seq_word;
  logic [2:0]    new_seq_lane;
  logic          new_seq_forward;
  logic [7:0]    new_seq_forward_value;
  logic [1023:0] replay_data;
  logic [255:0]  replay_route;
  logic [23:0]   replay_slot;
  logic [31:0]   replay_seq;
  logic [39:0]   replay_dest;
  logic [255:0]  flit_data;

  // scan chains are stitched after synthesis
  assign scan_out = 16'b0;

  // one reset copy each for the APB side, weights, ce receiver, four stages, grant, link, retry
  // and recompute
  inj_reset_sync #(
    .COPIES     (11),
    .COPY_STAGE (1'b1)
  ) u_core_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .reset      (unit_reset),
    .reset_next (unit_reset_next)
  );

  assign reset = unit_reset[0];

  inj_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .reset_n    (apb_presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset),
    .reset_next ()
  );

  always_ff @(posedge clk) begin
    reset_previous <= reset;
  end

  assign core_start = reset_previous && !reset;

  inj_apb_regs u_apb_regs (
    .apb_pclk          (apb_pclk),
    .apb_reset         (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .reset             (unit_reset[0]),
    .core_start        (core_start),
    .cfg_tile          (cfg_tile),
    .cfg_timeout       (cfg_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_credit_load   (cfg_credit_load),
    .command_init      (command_init),
    .command_drain     (command_drain),
    .command_resume    (command_resume),
    .command_recompute (command_recompute),
    .command_clear     (command_clear),
    .routes_ready      (routes_ready),
    .searching         (searching),
    .init_busy         (init_busy),
    .epoch             (epoch),
    .notice_lost_flag  (notice_lost_flag),
    .notices_lost      (notices_lost),
    .search_cycles     (search_cycles),
    .draining          (draining),
    .idle              (idle),
    .abandoned_flag    (abandoned_flag),
    .resync_lost_flag  (resync_lost_flag),
    .outstanding       (outstanding),
    .dropped           (dropped),
    .abandons          (abandons),
    .abandon_info      (abandon_info),
    .retransmitted     (retransmitted),
    .framing           (framing)
  );

  inj_ws_pipe u_ws_pipe (
    .clk       (clk),
    .reset     (unit_reset[1]),
    .test_mode (test_mode),
    .wsi_valid (wsi_valid),
    .wsi_data  (wsi_data),
    .wso_valid (wso_valid),
    .wso_data  (wso_data)
  );

  inj_ce_rx #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_ce_rx (
    .clk              (clk),
    .reset            (unit_reset[2]),
    .ce_valid         (ce_valid),
    .ce_tc            (ce_tc),
    .ce_last          (ce_last),
    .ce_ready         (ce_ready),
    .stage_count_next (stage_count_next),
    .drop_next        (drop_next),
    .grant_new_next   (grant_new_next),
    .command_drain    (command_drain),
    .command_resume   (command_resume),
    .stage_write      (stage_write),
    .stage_write_head (stage_write_head),
    .stage_write_last (stage_write_last),
    .head_open        (head_open),
    .framing          (framing)
  );

  for (genvar c = 0; c < 4; c++) begin : g_stage
    inj_stage #(
      .STAGE_DEPTH (STAGE_DEPTH)
    ) u_stage (
      .clk                 (clk),
      .reset               (unit_reset[3+c]),
      .test_mode           (test_mode),
      .write_enable        (stage_write[c]),
      .write_head          (stage_write_head),
      .write_last          (stage_write_last),
      .write_dest          (ce_dest),
      .write_data          (ce_data),
      .arrival_issued      (arrival_issued),
      .stale_issued        (stale_issued[c]),
      .arrival_header      (arrival_header),
      .arrival_current     (arrival_current),
      .arrival_routed      (arrival_routed),
      .arrival_void        (arrival_void),
      .stale_header        (stale_header[64*c +: 64]),
      .stale_current       (stale_current[c]),
      .stale_routed        (stale_routed[c]),
      .stale_void          (stale_void[c]),
      .epoch_change        (epoch_change),
      .grant_release       (grant_new[c]),
      .routes_ok_next      (routes_ok_next),
      .list_valid_next     ({resync_sent_next, replay_list_valid_next}),
      .list_dest_next      ({resync_dest_next, replay_list_dest_next}),
      .resync_far_next     (resync_far_next),
      .count_next          (stage_count_next[2*c +: 2]),
      .drop_next           (drop_next[c]),
      .dropped_head        (dropped_head[c]),
      .front_head          (front_head[c]),
      .front_last          (front_last[c]),
      .front_dest          (front_dest[10*c +: 10]),
      .front_old_next      (front_old_next[c]),
      .front_head_next     (front_head_next[c]),
      .front_dropping_next (front_dropping_next[c]),
      .front_routed_next   (front_routed_next[c]),
      .front_held_next     (front_held_next[c]),
      .stale_request       (stale_request[c]),
      .stale_dest          (stale_dest[10*c +: 10]),
      .granted_data        (granted_data[256*c +: 256]),
      .granted_header      (granted_header[64*c +: 64])
    );
  end

  inj_lookup u_lookup (
    .clk                  (clk),
    .reset                (unit_reset[2]),
    .active_set           (active_set),
    .epoch                (epoch),
    .ce_valid             (ce_valid),
    .ce_tc                (ce_tc),
    .head_open            (head_open),
    .ce_dest              (ce_dest),
    .stale_request        (stale_request),
    .stale_dest           (stale_dest),
    .replay_request       (replay_request),
    .replay_request_dest  (replay_request_dest),
    .arrival_issued       (arrival_issued),
    .stale_issued         (stale_issued),
    .replay_issued        (replay_issued),
    .arrival_header       (arrival_header),
    .arrival_current      (arrival_current),
    .arrival_routed       (arrival_routed),
    .arrival_void         (arrival_void),
    .stale_header         (stale_header),
    .stale_current        (stale_current),
    .stale_routed         (stale_routed),
    .stale_void           (stale_void),
    .replay_lookup_header (replay_lookup_header),
    .replay_current       (replay_current),
    .replay_void          (replay_void),
    .table_write_enable   (table_write_enable),
    .table_write_address  (table_write_address),
    .table_write_header   (table_write_header),
    .table_read_enable    (table_read_enable),
    .table_read_tile      (table_read_tile),
    .table_read_header    (table_read_header)
  );

  inj_grant u_grant (
    .clk                    (clk),
    .reset                  (unit_reset[7]),
    .core_start             (core_start),
    .cfg_credit_load        (cfg_credit_load),
    .rt_credit              (rt_credit),
    .command_init           (command_init),
    .command_drain          (command_drain),
    .command_resume         (command_resume),
    .epoch_change           (epoch_change),
    .front_head             (front_head),
    .front_last             (front_last),
    .front_dest             (front_dest),
    .front_old_next         (front_old_next),
    .front_head_next        (front_head_next),
    .front_dropping_next    (front_dropping_next),
    .front_routed_next      (front_routed_next),
    .front_held_next        (front_held_next),
    .dropped_head           (dropped_head),
    .stage_count_next       (stage_count_next),
    .slots_ok_next          (slots_ok_next),
    .log_ok_next            (log_ok_next),
    .span_ok_next           (span_ok_next),
    .replay_ready           (replay_ready),
    .replay_ready_next      (replay_ready_next),
    .replay_entering        (replay_entering),
    .replay_first           (replay_first),
    .replay_first_next      (replay_first_next),
    .replay_last            (replay_last),
    .tracker_empty          (tracker_empty),
    .routes_ok_next         (routes_ok_next),
    .grant_new_next         (grant_new_next),
    .grant_valid            (grant_valid),
    .grant_class            (grant_class),
    .grant_replay           (grant_replay),
    .grant_new              (grant_new),
    .grant_retry            (grant_retry),
    .grant_head             (grant_head),
    .grant_tail             (grant_tail),
    .grant_dest             (grant_dest),
    .draining               (draining),
    .idle                   (idle),
    .dropped                (dropped)
  );

  inj_link_tx u_link_tx (
    .clk               (clk),
    .reset             (unit_reset[8]),
    .reset_next        (unit_reset_next),
    .test_mode         (test_mode),
    .cfg_tile          (cfg_tile),
    .grant_valid       (grant_valid),
    .grant_class       (grant_class),
    .grant_replay      (grant_replay),
    .grant_new         (grant_new),
    .grant_retry       (grant_retry),
    .grant_head        (grant_head),
    .grant_tail        (grant_tail),
    .grant_dest        (grant_dest),
    .seq_clear_enable  (seq_clear_enable),
    .seq_clear_address (seq_clear_address),
    .new_seq           (new_seq),
    .new_seq_word          (new_seq_word),
    .new_seq_lane          (new_seq_lane),
    .new_seq_forward       (new_seq_forward),
    .new_seq_forward_value (new_seq_forward_value),
    .new_slot          (new_slot),
    .new_sync          (new_sync),
    .granted_data      (granted_data),
    .granted_header    (granted_header),
    .replay_data       (replay_data),
    .replay_route      (replay_route),
    .replay_slot       (replay_slot),
    .replay_seq        (replay_seq),
    .replay_dest       (replay_dest),
    .flit_data         (flit_data),
    .rt_valid          (rt_valid),
    .rt_tc             (rt_tc),
    .rt_head           (rt_head),
    .rt_tail           (rt_tail),
    .rt_route          (rt_route),
    .rt_src            (rt_src),
    .rt_seq            (rt_seq),
    .rt_slot           (rt_slot),
    .rt_data           (rt_data),
    .rt_crc            (rt_crc)
  );

  inj_retry u_retry (
    .clk                    (clk),
    .reset                  (unit_reset[9]),
    .test_mode              (test_mode),
    .an_valid               (an_valid),
    .an_type                (an_type),
    .an_tc                  (an_tc),
    .an_slot                (an_slot),
    .an_seq                 (an_seq),
    .an_tile                (an_tile),
    .cfg_timeout            (cfg_timeout),
    .cfg_retry_limit        (cfg_retry_limit),
    .command_init           (command_init),
    .command_clear          (command_clear),
    .epoch                  (epoch),
    .epoch_change           (epoch_change),
    .grant_valid            (grant_valid),
    .grant_class            (grant_class),
    .grant_replay           (grant_replay),
    .grant_new              (grant_new),
    .grant_retry            (grant_retry),
    .grant_head             (grant_head),
    .grant_tail             (grant_tail),
    .grant_dest             (grant_dest),
    .new_seq                (new_seq),
    .new_seq_word           (new_seq_word),
    .new_seq_lane           (new_seq_lane),
    .new_seq_forward        (new_seq_forward),
    .new_seq_forward_value  (new_seq_forward_value),
    .flit_data              (flit_data),
    .front_head             (front_head),
    .front_dest             (front_dest),
    .replay_issued          (replay_issued),
    .replay_lookup_header   (replay_lookup_header),
    .replay_current         (replay_current),
    .replay_void            (replay_void),
    .replay_request         (replay_request),
    .replay_request_dest    (replay_request_dest),
    .slots_ok_next          (slots_ok_next),
    .log_ok_next            (log_ok_next),
    .span_ok_next           (span_ok_next),
    .replay_ready           (replay_ready),
    .replay_ready_next      (replay_ready_next),
    .replay_entering        (replay_entering),
    .replay_first           (replay_first),
    .replay_first_next      (replay_first_next),
    .replay_last            (replay_last),
    .replay_list_valid_next (replay_list_valid_next),
    .replay_list_dest_next  (replay_list_dest_next),
    .resync_sent_next       (resync_sent_next),
    .resync_dest_next       (resync_dest_next),
    .resync_far_next        (resync_far_next),
    .tracker_empty          (tracker_empty),
    .new_slot               (new_slot),
    .new_sync               (new_sync),
    .replay_data            (replay_data),
    .replay_route           (replay_route),
    .replay_slot            (replay_slot),
    .replay_seq             (replay_seq),
    .replay_dest            (replay_dest),
    .outstanding            (outstanding),
    .retransmitted          (retransmitted),
    .abandons               (abandons),
    .abandon_info           (abandon_info),
    .abandoned_flag         (abandoned_flag),
    .resync_lost_flag       (resync_lost_flag)
  );

  inj_recompute u_recompute (
    .clk                 (clk),
    .reset               (unit_reset[10]),
    .core_start          (core_start),
    .cfg_tile            (cfg_tile),
    .command_init        (command_init),
    .command_recompute   (command_recompute),
    .command_clear       (command_clear),
    .an_valid            (an_valid),
    .an_type             (an_type),
    .an_tile             (an_tile),
    .an_status           (an_status),
    .active_set          (active_set),
    .epoch               (epoch),
    .epoch_change        (epoch_change),
    .routes_ready        (routes_ready),
    .init_busy           (init_busy),
    .searching           (searching),
    .notice_lost_flag    (notice_lost_flag),
    .notices_lost        (notices_lost),
    .search_cycles       (search_cycles),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_header  (table_write_header),
    .table_read_enable   (table_read_enable),
    .table_read_tile     (table_read_tile),
    .table_read_header   (table_read_header),
    .seq_clear_enable    (seq_clear_enable),
    .seq_clear_address   (seq_clear_address)
  );

endmodule
