// Merge of the four slices' records into one stream.
// A slice record lands in its slice's two-entry buffer, or goes straight to the
// merge register when its slice wins the round-robin with an empty buffer. A
// record is taken only while the output path has a free place for it beyond the
// records already past the merge, which is why nothing after the merge stalls.
// A register access to the configuration macro takes one idle merge cycle.
module gbn_merge
  import gbn_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            rec_valid,
  input  landing_record_t [3:0] rec,
  output logic [3:0]            rec_credit,

  input  logic                  record_sent,
  input  logic                  config_request,
  output logic                  config_grant,

  output logic                  merge_valid,
  output logic [1:0]            merge_slice,
  output landing_record_t       merge_record
);

  // Places from the merge register to the response register
  localparam logic [9:0] PATH_CAPACITY = 10'd512;

  logic [3:0]            request;
  landing_record_t [3:0] source;
  logic [3:0]            taken;
  logic [1:0]            last_grant;
  logic [1:0]            winner;
  logic                  found;
  logic                  steal;
  logic                  take;
  logic                  take_any;
  logic [9:0]            path_free;

  // Landing buffers
  for (genvar k = 0; k < 4; k++) begin : g_landing
    logic [1:0] count;
    logic       read_ptr;
    logic       write_ptr;
    logic       bypass;
    logic       pop;
    logic       push;

    assign bypass = taken[k] && count == 2'd0;
    assign pop = taken[k] && count != 2'd0;
    assign push = rec_valid[k] && !bypass;
    assign request[k] = rec_valid[k] || count != 2'd0;

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic            entry_clk;
      landing_record_t data;

      gbn_clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (push && write_ptr == 1'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= rec[k];
      end
    end

    assign source[k] = count == 2'd0 ? rec[k] : (read_ptr ? g_entry[1].data : g_entry[0].data);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        read_ptr <= 1'b0;
        write_ptr <= 1'b0;
      end else begin
        count <= count + {1'b0, push} - {1'b0, pop};
        if (push) begin
          write_ptr <= !write_ptr;
        end
        if (pop) begin
          read_ptr <= !read_ptr;
        end
      end
    end

    landing_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
      !(push && !pop && count == 2'd2))
      else $error("slice %0d landing buffer overflow", k);
  end

  // Round-robin from the slice after the last winner
  always_comb begin
    winner = last_grant;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && request[last_grant + 2'(step)]) begin
        winner = last_grant + 2'(step);
        found = 1'b1;
      end
    end
  end

  assign steal = config_request && !config_grant;
  assign take = path_free != 10'd0 && !steal;
  assign take_any = take && found;

  always_comb begin
    taken = '0;
    taken[winner] = take_any;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
      merge_valid <= 1'b0;
      rec_credit <= '0;
      config_grant <= 1'b0;
      path_free <= PATH_CAPACITY;
    end else begin
      if (take_any) begin
        last_grant <= winner;
      end
      merge_valid <= take_any;
      rec_credit <= taken;
      config_grant <= steal;
      path_free <= path_free - {9'd0, take_any} + {9'd0, record_sent};
    end
  end

  // Merge register
  always_ff @(posedge core_clk) begin
    merge_slice <= winner;
    merge_record <= source[winner];
  end

  path_range: assert property (@(posedge core_clk) disable iff (!rst_n)
    path_free <= PATH_CAPACITY && !(path_free == PATH_CAPACITY && record_sent && !take_any))
    else $error("output path count out of range");

endmodule
