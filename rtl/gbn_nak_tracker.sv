// The NAK tracker holds one entry for every NAK record between the loop and the response
// port. An entry is taken at the lowest free index when the loop builds a NAK record and
// freed when the top reports the record sent. The lookup runs while the operation is in
// the access stage, and the loop stage corrects it for the entry taken just ahead.
module gbn_nak_tracker
  import gbn_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [SLICE_CONN_BITS-1:0]    access_conn,

  input  logic                          read_same_as_loop,
  output logic                          hit,
  output logic                          full,
  output logic [TRACKER_TAG_BITS-1:0]   free_index,

  input  logic                          take,
  input  logic [TRACKER_TAG_BITS-1:0]   take_index,
  input  logic [SLICE_CONN_BITS-1:0]    take_conn,

  input  logic                          nak_sent_valid,
  input  logic [TRACKER_TAG_BITS-1:0]   nak_sent_tag
);

  logic [ENTRIES-1:0] entry_valid;

  logic [ENTRIES-1:0] take_select;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] conn_match;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;
  logic lookup_hit;

  logic hit_ahead;
  logic ahead_took_first;
  logic one_free;
  logic two_free;
  logic [TRACKER_TAG_BITS-1:0] first_index;
  logic [TRACKER_TAG_BITS-1:0] second_index;

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [SLICE_CONN_BITS-1:0] conn;

    assign take_select[i] = take && take_index == TRACKER_TAG_BITS'(i);
    assign free_select[i] = nak_sent_valid && nak_sent_tag == TRACKER_TAG_BITS'(i);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (take_select[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (free_select[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    gbn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (take_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      conn <= take_conn;
    end

    assign conn_match[i] = entry_valid[i] && conn == access_conn;
  end

  // Lookup, counting the entry that the loop register is about to take
  assign occupied = entry_valid | take_select;
  assign lookup_hit = |conn_match || (take && take_conn == access_conn);
  assign first_free = ~occupied & (occupied + 1'b1);
  assign second_free = ~(occupied | first_free) & ((occupied | first_free) + 1'b1);

  always_ff @(posedge core_clk) begin
    hit_ahead <= lookup_hit;
    one_free <= |first_free;
    two_free <= |second_free;
    first_index <= index_of(first_free);
    second_index <= index_of(second_free);
  end

  // Correction for the operation just ahead. Its entry is compared by index and not
  // assumed to be the first free one, because a free in between can move the first.
  assign ahead_took_first = take && take_index == first_index;
  assign hit = hit_ahead || (take && read_same_as_loop);
  assign full = ahead_took_first ? !two_free : !one_free;
  assign free_index = ahead_took_first ? second_index : first_index;

  function automatic logic [TRACKER_TAG_BITS-1:0] index_of(input logic [ENTRIES-1:0] one_hot);
    logic [TRACKER_TAG_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | (one_hot[i] ? TRACKER_TAG_BITS'(i) : '0);
    end
    return index;
  endfunction

  // Entry taken twice
  assert property (@(posedge core_clk) disable iff (!rst_n) !take || (take_select & ~entry_valid) != '0)
    else $error("NAK tracker: entry %0d taken while in use or out of range", take_index);

  // Entry freed when free
  assert property (@(posedge core_clk) disable iff (!rst_n) !nak_sent_valid || (free_select & entry_valid) != '0)
    else $error("NAK tracker: entry %0d freed while free or out of range", nak_sent_tag);

endmodule
