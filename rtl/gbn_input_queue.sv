// The slice input register and a 16-entry header queue with two writes and one read a
// cycle. Lane 0 is written ahead of lane 1, which keeps the order of one connection's
// headers. While the queue is empty the arbiter takes a header straight from the input
// register, and every header taken returns one credit to the top through hdr_dequeue.
module gbn_input_queue
  import gbn_pkg::*;
(
  input  logic    core_clk,
  input  logic    rst_n,
  input  logic    scan_en,

  input  logic    lane0_valid,
  input  header_t lane0_header,
  input  logic    lane1_valid,
  input  header_t lane1_header,

  output logic    head_valid,
  output header_t head,
  input  logic    take,

  output logic    hdr_dequeue
);

  localparam int DEPTH = INPUT_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic input0_valid;
  logic input1_valid;
  header_t input0;
  header_t input1;

  header_t entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;

  logic queue_empty;
  logic [1:0] arrivals;
  logic [POINTER_BITS-1:0] second_pointer;
  header_t first_header;
  logic [POINTER_BITS+1:0] next_count;

  // Input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input0_valid <= 1'b0;
      input1_valid <= 1'b0;
    end else begin
      input0_valid <= lane0_valid;
      input1_valid <= lane1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input0 <= lane0_header;
    input1 <= lane1_header;
  end

  // Head, from the input register while the queue is empty
  assign queue_empty = count == '0;
  assign head_valid = !queue_empty || input0_valid || input1_valid;

  always_comb begin
    if (!queue_empty) begin
      head = entries[read_pointer];
    end else if (input0_valid) begin
      head = input0;
    end else begin
      head = input1;
    end
  end

  // Every arriving header is written, also one that bypasses, so that the entry writes
  // do not wait for the arbiter. A bypassed header is written at the read pointer and
  // passed over at once.
  assign arrivals = {1'b0, input0_valid} + {1'b0, input1_valid};
  assign first_header = input0_valid ? input0 : input1;
  assign second_pointer = write_pointer + 1'b1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;
    header_t entry;

    assign write_first = arrivals != '0 && write_pointer == POINTER_BITS'(i);
    assign write_second = arrivals == 2'd2 && second_pointer == POINTER_BITS'(i);

    gbn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_first || write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_first ? first_header : input1;
    end

    assign entries[i] = entry;
  end

  // Pointers and count
  assign next_count = {1'b0, count} + {{POINTER_BITS{1'b0}}, arrivals} - {{(POINTER_BITS+1){1'b0}}, take};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      hdr_dequeue <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(arrivals);
      read_pointer <= read_pointer + POINTER_BITS'(take);
      count <= next_count[POINTER_BITS:0];
      hdr_dequeue <= take;
    end
  end

  // Queue overflow
  assert property (@(posedge core_clk) disable iff (!rst_n) next_count <= (POINTER_BITS+2)'(DEPTH))
    else $error("input queue overflow: more than %0d headers held", DEPTH);

  // Take without a header
  assert property (@(posedge core_clk) disable iff (!rst_n) !take || head_valid)
    else $error("input queue: header taken while none is held");

endmodule
