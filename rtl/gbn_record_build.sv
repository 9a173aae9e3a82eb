// Configuration read and record build for the merged record
module gbn_record_build
  import gbn_pkg::*;
(
  input  logic            core_clk,
  input  logic            rst_n,

  input  logic            merge_valid,
  input  logic [1:0]      merge_slice,
  input  landing_record_t merge_record,

  input  logic            config_grant,
  input  logic            config_write,
  input  logic [10:0]     config_addr,
  input  logic [38:0]     config_wdata,

  output logic            ram_enable,
  output logic            ram_write,
  output logic [10:0]     ram_addr,
  output logic [38:0]     ram_write_data,
  // Only peer queue number and traffic class go into the record.
  // verilator lint_off UNUSEDSIGNAL
  input  config_t         ram_read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic            record_valid,
  output queue_word_t     record_word
);

  logic            stage_valid;
  logic [1:0]      stage_slice;
  landing_record_t stage_record;
  logic [95:0]     record;

  // Configuration port
  assign ram_enable = merge_valid || config_grant;
  assign ram_write = config_grant && config_write;
  assign ram_addr = config_grant ? config_addr : {merge_record.conn, merge_slice};
  assign ram_write_data = config_wdata;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      stage_valid <= merge_valid;
      record_valid <= stage_valid;
    end
  end

  // Stage beside the macro read
  always_ff @(posedge core_clk) begin
    stage_slice <= merge_slice;
    stage_record <= merge_record;
  end

  // Record register
  assign record[REC_KIND_LSB +: 2] = stage_record.kind;
  assign record[REC_CONN_LSB +: CONN_BITS] = {stage_record.conn, stage_slice};
  assign record[REC_PSN_LSB +: PSN_BITS] = stage_record.psn;
  assign record[REC_MSN_LSB +: MSN_BITS] = stage_record.msn;
  assign record[REC_PEER_LSB +: 24] = ram_read_data.peer_queue;
  assign record[REC_CLASS_LSB +: 3] = ram_read_data.traffic_class;
  assign record[REC_ECHO_LSB +: 8] = stage_record.echo;

  always_ff @(posedge core_clk) begin
    record_word <= {stage_record.tag, record};
  end

  config_port_shared: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(merge_valid && config_grant))
    else $error("merged record and register access met at the configuration macro");

endmodule
