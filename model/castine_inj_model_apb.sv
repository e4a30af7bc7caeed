module castine_inj_model_apb (
  input  logic            apb_pclk,
  input  logic            apb_presetn,
  input  logic            test_mode,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  input  logic [3:0]      apb_pstrb,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,
  output logic            apb_reset,
  output logic [9:0]      tile,
  output logic [23:0]     credit,
  output logic [3:0]      timeout,
  output logic [2:0]      retry_limit,
  output logic            write_toggle,
  output logic            request,
  output logic            request_command,
  output logic [4:0]      command,
  input  logic            acknowledge,
  input  logic            core_reset,
  input  logic [7:0][31:0] snapshot
);

  localparam logic [31:0] BLOCK_ID = 32'hCA57_0001;

  logic [1:0] reset_sync;
  logic [1:0] acknowledge_sync;
  logic [1:0] core_reset_sync;

  logic        access;
  logic        address_id;
  logic        address_config;
  logic        address_command;
  logic        address_core;
  logic [31:0] strobe_mask;
  logic [31:0] config_word;
  logic [31:0] merged;
  logic [4:0]  command_bits;
  logic        command_valid;
  logic        core_access;
  logic        core_in_reset;
  logic        acknowledged;
  logic        complete;
  logic        error;
  logic [31:0] read_data;
  logic [9:0]  core_index;

  assign apb_reset = test_mode ? !apb_presetn : !reset_sync[1];
  assign core_in_reset = core_reset_sync[1];
  assign acknowledged = acknowledge_sync[1];

  // address decode
  always_comb begin
    access = apb_psel && apb_penable && !apb_reset;
    address_id = apb_paddr == 12'h000;
    address_config = apb_paddr == 12'h004 || apb_paddr == 12'h008 ||
                     apb_paddr == 12'h00C || apb_paddr == 12'h010;
    address_command = apb_paddr == 12'h020;
    address_core = apb_paddr[1:0] == 2'b00 && apb_paddr >= 12'h024 && apb_paddr <= 12'h040;
    core_index = apb_paddr[11:2] - 10'd9;

    strobe_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
    case (apb_paddr)
      12'h004: config_word = {22'b0, tile};
      12'h008: config_word = {2'b0, credit[23:18], 2'b0, credit[17:12], 2'b0, credit[11:6],
                              2'b0, credit[5:0]};
      12'h00C: config_word = {28'b0, timeout};
      12'h010: config_word = {29'b0, retry_limit};
      default: config_word = 32'b0;
    endcase
    merged = (config_word & ~strobe_mask) | (apb_pwdata & strobe_mask);

    // bits above [4] of a command write are ignored
    command_bits = apb_pwdata[4:0] & strobe_mask[4:0];
    command_valid = command_bits != 5'b0 && (command_bits & (command_bits - 5'd1)) == 5'b0;
    core_access = (address_core && !apb_pwrite) || (address_command && apb_pwrite && command_valid);
  end

  // completion and read data
  always_comb begin
    complete = 1'b0;
    error = 1'b0;
    read_data = 32'b0;
    if (access) begin
      if (address_id || address_config) begin
        complete = 1'b1;
        read_data = address_id ? BLOCK_ID : config_word;
      end else if (address_command && !apb_pwrite) begin
        complete = 1'b1;
      end else if (address_command && !command_valid) begin
        complete = 1'b1;
        error = 1'b1;
      end else if (address_core && apb_pwrite) begin
        // writes to read-only core registers are ignored without an error
        complete = 1'b1;
      end else if (core_access) begin
        // the core reset wins over an acknowledge seen in the same cycle
        if (core_in_reset) begin
          complete = 1'b1;
          error = 1'b1;
        end else if (request && acknowledged) begin
          complete = 1'b1;
          read_data = snapshot[core_index[2:0]];
        end
      end else begin
        complete = 1'b1;
        error = 1'b1;
      end
    end
    apb_pready = complete;
    apb_pslverr = complete && error;
    apb_prdata = complete && !error && !apb_pwrite ? read_data : 32'b0;
  end

  always_ff @(posedge apb_pclk) begin
    reset_sync <= {reset_sync[0], apb_presetn};
    acknowledge_sync <= {acknowledge_sync[0], acknowledge};
    core_reset_sync <= {core_reset_sync[0], core_reset};

    if (apb_reset) begin
      tile <= 10'd0;
      credit <= {6'd16, 6'd16, 6'd16, 6'd16};
      timeout <= 4'd15;
      retry_limit <= 3'd7;
      write_toggle <= 1'b0;
      request <= 1'b0;
      request_command <= 1'b0;
      command <= 5'b0;
    end else if (access) begin
      // configuration writes
      if (address_config && apb_pwrite) begin
        write_toggle <= !write_toggle;
        case (apb_paddr)
          12'h004: tile <= merged[9:0];
          12'h008: credit <= {merged[29:24], merged[21:16], merged[13:8], merged[5:0]};
          12'h00C: timeout <= merged[3:0];
          12'h010: retry_limit <= merged[2:0];
          default: ;
        endcase
      end

      // four-phase handshake with the core
      if (core_access) begin
        if (complete) begin
          request <= 1'b0;
        end else if (!request && !acknowledged) begin
          // raised at the end of the first access cycle, not in the setup phase
          request <= 1'b1;
          request_command <= apb_pwrite;
          command <= command_bits;
        end
      end
    end
  end

endmodule
