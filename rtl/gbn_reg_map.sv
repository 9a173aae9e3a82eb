// Register map and slice command sequencer.
// One access is sampled at a time, when the synchronised request is high, the
// acknowledge is low and every slice has finished its sweep. Accesses to the
// configuration macro take one idle merge cycle, and accesses that reach a
// slice send it one command and wait for its ctl_done. An access whose register
// end was reset while it ran still takes effect but is not acknowledged.
module gbn_reg_map
  import gbn_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             crossing_rst_n,
  input  logic             scan_en,

  input  logic             request,
  input  logic             acknowledge,
  input  logic             slices_ready,
  input  logic             reg_write,
  input  logic [12:0]      reg_addr,
  // No register holds more than 48 bits.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]      reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic             done,
  output logic [63:0]      done_data,

  output logic             config_request,
  input  logic             config_grant,
  output logic             config_write,
  output logic [10:0]      config_addr,
  output logic [38:0]      config_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t          config_read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [3:0]       ctl_valid,
  output logic [1:0]       ctl_op,
  output logic [8:0]       ctl_conn,
  output logic [55:0]      ctl_data,
  input  logic [3:0]       ctl_done,
  input  logic [3:0][63:0] ctl_rdata,

  input  logic [15:0]      tick,
  output logic [15:0]      tick_prescale,
  output logic [7:0]       nak_retry_ticks,
  output logic [7:0]       nak_defer_ticks,
  output logic [7:0]       dup_hold_ticks
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_CONFIG,
    S_CONFIG_DATA,
    S_COMMAND
  } access_state_t;

  access_state_t state;
  logic          start;
  logic          fire;
  logic          finish;
  logic          abandoned;
  logic          access_write;
  logic [12:0]   access_addr;
  logic [47:0]   access_data;
  logic          access_clk;
  logic [7:0]    settings;
  logic          command_clk;
  logic [1:0]    command_op;
  logic          command_bit47;
  logic [1:0]    slice;
  logic          is_config;
  logic          is_conn;
  logic          is_status;
  logic          is_global;
  logic          needs_config;
  logic          needs_command;
  logic [63:0]   global_data;
  logic [63:0]   config_data;

  assign start = state == S_IDLE && request && !acknowledge && slices_ready;

  // Captured access
  gbn_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_data <= reg_wdata[47:0];
  end

  // Address decode
  assign is_config = access_addr[12:11] == REG_CONFIG_BASE[12:11];
  assign is_conn = access_addr[12:11] == REG_CONN_BASE[12:11];
  assign is_status = access_addr[12:5] == REG_STATUS_BASE[12:5];
  assign is_global = access_addr[12:2] == REG_TICK_PRESCALE[12:2];
  assign slice = is_status ? access_addr[4:3] : access_addr[1:0];
  assign needs_config = is_config || (is_conn && access_write);
  assign needs_command = (is_conn || is_status) && !access_write;

  always_comb begin
    global_data = 64'd0;
    if (is_global) begin
      case (access_addr[1:0])
        REG_TICK_PRESCALE[1:0]: global_data[15:0] = tick_prescale;
        REG_TIMERS[1:0]: global_data[23:0] = {dup_hold_ticks, nak_defer_ticks, nak_retry_ticks};
        REG_TICK[1:0]: global_data[15:0] = tick;
        default: global_data = 64'd0;
      endcase
    end
  end

  // Reserved configuration bits always read as 0.
  assign config_data = {28'd0, config_read_data[35:0]};

  // Configuration macro port
  assign config_request = state == S_CONFIG;
  assign config_write = access_write && is_config;
  assign config_addr = access_addr[10:0];
  assign config_wdata = {3'b000, access_data[35:0]};

  // Slice command
  assign fire = (state == S_DECODE && needs_command)
             || (state == S_CONFIG && config_grant && is_config && access_write)
             || (state == S_CONFIG_DATA && is_conn);

  always_comb begin
    if (is_status) begin
      command_op = CTL_READ_COUNTER;
    end else if (is_config) begin
      command_op = CTL_SETTINGS;
    end else if (access_write) begin
      command_op = CTL_OPEN;
    end else begin
      command_op = CTL_READ_STATE;
    end
  end

  // The command is registered so that every slice control input leaves a flop.
  gbn_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // SETTINGS takes its settings from the written entry and OPEN from the entry
  // just read. Bit 47 is the enable of SETTINGS and the top MSN bit of OPEN.
  always_ff @(posedge command_clk) begin
    ctl_op <= command_op;
    ctl_conn <= is_status ? {6'd0, access_addr[2:0]} : access_addr[10:2];
    command_bit47 <= is_config ? access_data[35] : access_data[47];
    settings <= is_config ? access_data[34:27] : {config_read_data.coalesce_timer, config_read_data.coalesce_count};
  end

  assign ctl_data[CTL_TIMER_LSB +: 4] = settings[7:4];
  assign ctl_data[CTL_COUNT_LSB +: 4] = settings[3:0];
  assign ctl_data[CTL_ENABLE_BIT] = command_bit47;
  assign ctl_data[46:0] = access_data[46:0];

  // Access sequence
  assign finish = (state == S_DECODE && !needs_config && !needs_command)
               || (state == S_CONFIG_DATA && is_config)
               || (state == S_COMMAND && ctl_done[slice]);

  assign done = finish && !abandoned;

  always_comb begin
    case (state)
      S_CONFIG_DATA: done_data = config_data;
      S_COMMAND: done_data = ctl_rdata[slice];
      default: done_data = global_data;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      abandoned <= 1'b0;
      ctl_valid <= '0;
      tick_prescale <= TICK_PRESCALE_RESET;
      nak_retry_ticks <= NAK_RETRY_RESET;
      nak_defer_ticks <= NAK_DEFER_RESET;
      dup_hold_ticks <= DUP_HOLD_RESET;
    end else begin
      ctl_valid <= '0;
      if (fire) begin
        ctl_valid[slice] <= 1'b1;
      end

      if (finish) begin
        abandoned <= 1'b0;
      end else if (state != S_IDLE && !crossing_rst_n) begin
        abandoned <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          if (needs_config) begin
            state <= S_CONFIG;
          end else if (fire) begin
            state <= S_COMMAND;
          end else begin
            state <= S_IDLE;
          end
        end
        S_CONFIG: begin
          if (fire) begin
            state <= S_COMMAND;
          end else if (config_grant) begin
            state <= S_CONFIG_DATA;
          end
        end
        S_CONFIG_DATA: begin
          if (fire) begin
            state <= S_COMMAND;
          end else begin
            state <= S_IDLE;
          end
        end
        S_COMMAND: begin
          if (finish) begin
            state <= S_IDLE;
          end
        end
        default: state <= S_IDLE;
      endcase

      // Global registers
      if (state == S_DECODE && access_write && is_global) begin
        case (access_addr[1:0])
          REG_TICK_PRESCALE[1:0]: begin
            tick_prescale <= access_data[15:0];
          end
          REG_TIMERS[1:0]: begin
            nak_retry_ticks <= access_data[7:0];
            nak_defer_ticks <= access_data[15:8];
            dup_hold_ticks <= access_data[23:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  state_defined: assert property (@(posedge core_clk) disable iff (!rst_n)
    state inside {S_IDLE, S_DECODE, S_CONFIG, S_CONFIG_DATA, S_COMMAND})
    else $error("register map: access state %0d is not a defined code", state);

  one_command: assert property (@(posedge core_clk) disable iff (!rst_n)
    !fire || state != S_COMMAND)
    else $error("slice command sent while another is outstanding");

  done_in_command: assert property (@(posedge core_clk) disable iff (!rst_n)
    ctl_done == 4'd0 || (state == S_COMMAND && ctl_done == 4'd1 << slice))
    else $error("ctl_done from a slice without an outstanding command");

endmodule
