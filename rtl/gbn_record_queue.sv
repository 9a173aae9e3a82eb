// The record queue holds up to 8 records for the slice output register. It takes the
// records of both loops in a cycle, the header path's first, and sends one a cycle. A record
// goes straight to the output register when the queue is empty and the top's two-entry
// landing buffer has a credit. A credit returned in a cycle can be spent in that same
// cycle, which sustains one record a cycle.
module gbn_record_queue
  import gbn_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          header_valid,
  input  record_t       header_record,
  input  logic          event_valid,
  input  record_t       event_record,

  input  logic          rec_credit,
  output logic          out_valid,
  output record_t       out_record,

  output logic [3:0]    count
);

  localparam int DEPTH = RECORD_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  record_t entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0] credits;
  logic [1:0] arrivals;
  record_t first_record;

  logic queue_empty;
  logic credit_available;
  logic send;
  logic output_clk;
  record_t send_record;

  // Arrivals in order
  assign arrivals = 2'(header_valid) + 2'(event_valid);
  assign first_record = header_valid ? header_record : event_record;
  assign second_pointer = write_pointer + 1'b1;

  // Send from the queue head, or bypass when the queue is empty
  assign queue_empty = count == '0;
  assign credit_available = credits != '0 || rec_credit;
  assign send = credit_available && (!queue_empty || arrivals != '0);
  assign send_record = queue_empty ? first_record : entries[read_pointer];

  // Every record is written, also one that bypasses, to keep rec_credit off the entry
  // clock gates. A bypassed record is written at the read pointer and passed over at once.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;
    record_t entry;

    assign write_first = arrivals != '0 && write_pointer == POINTER_BITS'(i);
    assign write_second = arrivals == 2'd2 && second_pointer == POINTER_BITS'(i);

    gbn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_first || write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_first ? first_record : event_record;
    end

    assign entries[i] = entry;
  end

  // Pointers, count and credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 2'd2;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(arrivals);
      read_pointer <= read_pointer + POINTER_BITS'(send);
      count <= count + 4'(arrivals) - 4'(send);
      credits <= credits + 2'(rec_credit) - 2'(send);
    end
  end

  // Output register
  gbn_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_record <= send_record;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  // Record queue overflow
  assert property (@(posedge core_clk) disable iff (!rst_n) count + 4'(arrivals) - 4'(send) <= 4'(DEPTH))
    else $error("record queue overflow: more than %0d records held", DEPTH);

  // Landing buffer credits
  assert property (@(posedge core_clk) disable iff (!rst_n) !(rec_credit && !send && credits == 2'd2))
    else $error("record queue: credit returned beyond the landing buffer's two entries");

endmodule
