// The NAK tracker holds one entry for every NAK record between the loops and the response
// port. The loops decide on a count of free entries, less the entries that the loop
// registers take in the same cycle. Entries are then given out from the loop registers at
// the lowest free index, the header's first, and freed when the top reports the record
// sent. The connection lookup for the event path runs in its access stage, and the loop
// stage adds the entries taken just ahead.
module gbn_nak_tracker
  import gbn_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [SLICE_CONN_BITS-1:0]    lookup_conn,
  input  logic                          event_same_as_loop,
  input  logic                          event_same_as_event,
  input  logic                          event_beside_header,
  output logic                          event_hit,
  output logic                          event_full,
  output logic                          header_full,

  input  logic                          header_take,
  input  logic [SLICE_CONN_BITS-1:0]    header_conn,
  output logic [TRACKER_TAG_BITS-1:0]   header_tag,
  input  logic                          event_take,
  input  logic [SLICE_CONN_BITS-1:0]    event_conn,
  output logic [TRACKER_TAG_BITS-1:0]   event_tag,

  input  logic                          nak_sent_valid,
  input  logic [TRACKER_TAG_BITS-1:0]   nak_sent_tag
);

  localparam int FREE_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] rest_free;
  logic [ENTRIES-1:0] second_free;
  logic [ENTRIES-1:0] header_select;
  logic [ENTRIES-1:0] event_select;
  logic [ENTRIES-1:0] take_select;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] conn_match;

  logic [FREE_BITS-1:0] free_count;
  logic [FREE_BITS-1:0] available;
  logic lookup_hit;
  logic hit_ahead;

  // Lowest two free entries
  assign first_free = ~entry_valid & (entry_valid + 1'b1);
  assign rest_free = entry_valid | first_free;
  assign second_free = ~rest_free & (rest_free + 1'b1);

  assign header_select = header_take ? first_free : '0;
  assign event_select = event_take ? (header_take ? second_free : first_free) : '0;
  assign take_select = header_select | event_select;

  assign header_tag = index_of(first_free);
  assign event_tag = header_take ? index_of(second_free) : index_of(first_free);

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [SLICE_CONN_BITS-1:0] conn;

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
      conn <= header_select[i] ? header_conn : event_conn;
    end

    assign conn_match[i] = entry_valid[i] && conn == lookup_conn;

    // The lookup runs two stages ahead of the take, so each entry is compared again as it
    // stands when the event path takes one. Written inline, so that synthesis sees no
    // compare of its own.
    assert property (@(posedge core_clk) disable iff (!rst_n) !(event_take && entry_valid[i] && conn == event_conn))
      else $error("NAK tracker: re-send for connection %0d while entry %0d still holds its NAK", event_conn, i);
  end

  // Free entries
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_count <= FREE_BITS'(ENTRIES);
    end else begin
      free_count <= free_count - FREE_BITS'(header_take) - FREE_BITS'(event_take) + FREE_BITS'(nak_sent_valid);
    end
  end

  // A free in this cycle is not counted, which can only defer or suppress a NAK once more
  assign available = free_count - FREE_BITS'(header_take) - FREE_BITS'(event_take);
  assign header_full = available == '0;
  assign event_full = available < (event_beside_header ? FREE_BITS'(2) : FREE_BITS'(1));

  // Connection lookup, counting the entries that the loop registers are about to take
  assign lookup_hit = |conn_match || (header_take && header_conn == lookup_conn)
                      || (event_take && event_conn == lookup_conn);

  always_ff @(posedge core_clk) begin
    hit_ahead <= lookup_hit;
  end

  assign event_hit = hit_ahead || (header_take && event_same_as_loop) || (event_take && event_same_as_event);

  function automatic logic [TRACKER_TAG_BITS-1:0] index_of(input logic [ENTRIES-1:0] one_hot);
    logic [TRACKER_TAG_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | (one_hot[i] ? TRACKER_TAG_BITS'(i) : '0);
    end
    return index;
  endfunction

  // Entry taken while none is free
  assert property (@(posedge core_clk) disable iff (!rst_n) !header_take || first_free != '0)
    else $error("NAK tracker: header NAK with no free entry");

  assert property (@(posedge core_clk) disable iff (!rst_n) !event_take || (header_take ? second_free : first_free) != '0)
    else $error("NAK tracker: event NAK with no free entry");

  // Entry freed when free
  assert property (@(posedge core_clk) disable iff (!rst_n) !nak_sent_valid || (free_select & entry_valid) != '0)
    else $error("NAK tracker: entry %0d freed while free or out of range", nak_sent_tag);

  // Free count
  assert property (@(posedge core_clk) disable iff (!rst_n) 32'(free_count) == ENTRIES - $countones(entry_valid))
    else $error("NAK tracker: free count %0d does not match the entries", free_count);

endmodule
