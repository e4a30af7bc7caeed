module inj_apb_regs (
  input  logic         apb_pclk,
  input  logic         apb_reset,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk,
  input  logic         reset,
  input  logic         core_start,

  output logic [9:0]   cfg_tile,
  output logic [3:0]   cfg_timeout,
  output logic [2:0]   cfg_retry_limit,
  output logic [23:0]  cfg_credit_load,

  output logic         command_init,
  output logic         command_drain,
  output logic         command_resume,
  output logic         command_recompute,
  output logic         command_clear,

  input  logic         routes_ready,
  input  logic         searching,
  input  logic         init_busy,
  input  logic [7:0]   epoch,
  input  logic         notice_lost_flag,
  input  logic [15:0]  notices_lost,
  input  logic [15:0]  search_cycles,
  input  logic         draining,
  input  logic         idle,
  input  logic         abandoned_flag,
  input  logic         resync_lost_flag,
  input  logic [7:0]   outstanding,
  input  logic [15:0]  dropped,
  input  logic [15:0]  abandons,
  input  logic [25:0]  abandon_info,
  input  logic [15:0]  retransmitted,
  input  logic [15:0]  framing
);

  localparam logic [31:0] BLOCK_ID = 32'hCA57_0001;
  localparam logic [9:0]  TILE_RESET = 10'd0;
  localparam logic [23:0] CREDIT_RESET = {6'd16, 6'd16, 6'd16, 6'd16};
  localparam logic [3:0]  TIMEOUT_RESET = 4'd15;
  localparam logic [2:0]  RETRY_LIMIT_RESET = 3'd7;

  // apb side registers
  logic [9:0]  tile;
  logic [23:0] credit;
  logic [3:0]  timeout;
  logic [2:0]  retry_limit;
  logic        write_toggle;
  logic        request;
  logic        request_command;
  logic [4:0]  command;
  logic [2:0]  request_index;

  // crossings
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        request_seen;
  logic        toggle_seen;
  logic        toggle_previous;
  logic        apb_reset_seen;
  logic [31:0] snapshot;

  // apb decode
  logic        access;
  logic        address_id;
  logic        address_config;
  logic        address_command;
  logic        address_core;
  logic [2:0]  core_index;
  logic [31:0] strobe_mask;
  logic [31:0] config_word;
  logic [31:0] merged;
  logic [4:0]  command_bits;
  logic        command_valid;
  logic        core_access;
  logic        complete;
  logic        error;
  logic [31:0] read_data;

  // core side
  logic        act;
  logic [4:0]  command_now;
  logic        toggle_change;
  logic        copy_config;
  logic [9:0]  tile_mirror;
  logic [3:0]  timeout_mirror;
  logic [2:0]  retry_limit_mirror;
  logic [31:0] status_word;

  inj_sync2 u_acknowledge_sync (
    .clk (apb_pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  inj_sync2 u_core_reset_sync (
    .clk (apb_pclk),
    .d   (reset),
    .q   (core_reset_seen)
  );

  // address decode
  assign access = apb_psel && apb_penable && !apb_reset;
  assign address_id = (apb_paddr == 12'h000);
  assign address_config = (apb_paddr == 12'h004) || (apb_paddr == 12'h008) || (apb_paddr == 12'h00C) || (apb_paddr == 12'h010);
  assign address_command = (apb_paddr == 12'h020);
  assign address_core = (apb_paddr[1:0] == 2'b00) && (apb_paddr >= 12'h024) && (apb_paddr <= 12'h040);
  assign core_index = apb_paddr[4:2] - 3'd1;

  always_comb begin
    case (apb_paddr)
      12'h004: config_word = {22'b0, tile};
      12'h008: config_word = {2'b0, credit[23:18], 2'b0, credit[17:12], 2'b0, credit[11:6], 2'b0, credit[5:0]};
      12'h00C: config_word = {28'b0, timeout};
      12'h010: config_word = {29'b0, retry_limit};
      default: config_word = 32'b0;
    endcase
  end

  // strobes and command check
  assign strobe_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign merged = (config_word & ~strobe_mask) | (apb_pwdata & strobe_mask);
  assign command_bits = apb_pwdata[4:0] & strobe_mask[4:0];
  assign command_valid = (command_bits != 5'b0) && ((command_bits & (command_bits - 5'd1)) == 5'b0);
  assign core_access = (address_core && !apb_pwrite) || (address_command && apb_pwrite && command_valid);

  // completion
  // A core reset seen in the same cycle as the acknowledge wins, so the
  // access ends with an error even though the core may have acted on it.
  always_comb begin
    complete = 1'b0;
    error = 1'b0;
    read_data = 32'b0;
    if (access) begin
      if (address_id) begin
        complete = 1'b1;
        read_data = BLOCK_ID;
      end else if (address_config) begin
        complete = 1'b1;
        read_data = config_word;
      end else if (address_command && !apb_pwrite) begin
        complete = 1'b1;
      end else if (address_command && !command_valid) begin
        complete = 1'b1;
        error = 1'b1;
      end else if (address_core && apb_pwrite) begin
        complete = 1'b1;
      end else if (core_access) begin
        if (core_reset_seen) begin
          complete = 1'b1;
          error = 1'b1;
        end else if (request && acknowledge_seen) begin
          complete = 1'b1;
          read_data = snapshot;
        end
      end else begin
        complete = 1'b1;
        error = 1'b1;
      end
    end
  end

  // The snapshot word comes straight from core flops and is not timed to
  // apb_pclk. It has been stable since the acknowledge rose, at least two
  // apb_pclk edges before it is read, and a core reset leaves it as it is.
  assign apb_pready = complete;
  assign apb_pslverr = complete && error;
  assign apb_prdata = (complete && !error && !apb_pwrite) ? read_data : 32'b0;

  // configuration registers
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      tile <= TILE_RESET;
      credit <= CREDIT_RESET;
      timeout <= TIMEOUT_RESET;
      retry_limit <= RETRY_LIMIT_RESET;
      write_toggle <= 1'b0;
    end else if (access && address_config && apb_pwrite) begin
      write_toggle <= !write_toggle;
      case (apb_paddr)
        12'h004: tile <= merged[9:0];
        12'h008: credit <= {merged[29:24], merged[21:16], merged[13:8], merged[5:0]};
        12'h00C: timeout <= merged[3:0];
        12'h010: retry_limit <= merged[2:0];
        default: ;
      endcase
    end
  end

  // request to the core
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      request_command <= 1'b0;
      command <= 5'b0;
    end else if (access && core_access) begin
      if (complete) begin
        request <= 1'b0;
      end else if (!request && !acknowledge_seen) begin
        request <= 1'b1;
        request_command <= apb_pwrite;
        command <= command_bits;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (access && core_access && !complete && !request && !acknowledge_seen)
      request_index <= core_index;
  end

  // core side of the crossings
  inj_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  inj_sync2 u_toggle_sync (
    .clk (clk),
    .d   (write_toggle),
    .q   (toggle_seen)
  );

  inj_sync2 u_apb_reset_sync (
    .clk (clk),
    .d   (apb_reset),
    .q   (apb_reset_seen)
  );

  always_ff @(posedge clk) begin
    toggle_previous <= toggle_seen;
  end

  // configuration mirrors
  // The mirrors follow the APB registers on the toggle alone, also while the core is in reset, so
  // that cycle 0 loads whole words from its own domain.
  assign toggle_change = toggle_seen != toggle_previous;

  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      tile_mirror <= TILE_RESET;
      cfg_credit_load <= CREDIT_RESET;
      timeout_mirror <= TIMEOUT_RESET;
      retry_limit_mirror <= RETRY_LIMIT_RESET;
    end else if (toggle_change) begin
      tile_mirror <= tile;
      cfg_credit_load <= credit;
      timeout_mirror <= timeout;
      retry_limit_mirror <= retry_limit;
    end
  end

  // configuration in use
  // A toggle change in cycle 0 takes priority over the mirror, because the mirror only takes that
  // write at the same edge and the write would otherwise be lost.
  assign copy_config = !reset && toggle_change && !apb_reset_seen;

  always_ff @(posedge clk) begin
    if (copy_config) begin
      cfg_tile <= tile;
      cfg_timeout <= timeout;
      cfg_retry_limit <= retry_limit;
    end else if (core_start) begin
      cfg_tile <= tile_mirror;
      cfg_timeout <= timeout_mirror;
      cfg_retry_limit <= retry_limit_mirror;
    end
  end

  // handshake and commands
  assign act = request_seen && !acknowledge && !reset;
  assign command_now = (act && request_command) ? command : 5'b0;
  assign command_init = command_now[0];
  assign command_drain = command_now[1];
  assign command_resume = command_now[2];
  assign command_recompute = command_now[3];
  assign command_clear = command_now[4];

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else if (act)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

  // status snapshot
  assign status_word = {8'b0, outstanding, epoch, resync_lost_flag, notice_lost_flag, abandoned_flag, idle, draining, init_busy, searching, routes_ready};

  // The outstanding count arrives three cycles late, so it is written three cycles after the rest of
  // the word. The APB side reads the snapshot only after the acknowledge has passed its synchronizer.
  // Neither the snapshot nor the count's delay line is reset, because a read whose acknowledge the
  // APB side has already seen can complete from it after the core has entered reset.
  logic [2:0] count_pending;

  always_ff @(posedge clk) begin
    count_pending <= {count_pending[1:0], act && !request_command && (request_index == 3'd0)};
  end

  always_ff @(posedge clk) begin
    if (count_pending[2]) begin
      snapshot[23:16] <= outstanding;
    end else if (act && !request_command) begin
      case (request_index)
        3'd0: snapshot <= status_word;
        3'd1: snapshot <= {16'b0, dropped};
        3'd2: snapshot <= {16'b0, abandons};
        3'd3: snapshot <= {6'b0, abandon_info};
        3'd4: snapshot <= {16'b0, retransmitted};
        3'd5: snapshot <= {16'b0, notices_lost};
        3'd6: snapshot <= {16'b0, framing};
        default: snapshot <= {16'b0, search_cycles};
      endcase
    end
  end

endmodule
