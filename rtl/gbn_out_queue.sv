// Output queue in front of the response register.
// A record that finds the queue empty goes straight to the response register.
// Any other record takes the pending-write slot of its bank (entries alternate
// between bank 0 and bank 1) and is written in the next cycle that the bank is
// not being read. Bank reads refill a three-entry read buffer that feeds the
// response register. The two banks then sustain one write and one read a cycle.
module gbn_out_queue
  import gbn_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              record_valid,
  input  queue_word_t       record_word,

  output logic              resp_valid,
  output queue_word_t       resp_word,
  input  logic              resp_ready,
  output logic              record_sent,

  output logic [1:0]        bank_enable,
  output logic [1:0]        bank_write,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][127:0] bank_write_data,
  // The top 26 bits of a bank word are spare.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][127:0] bank_read_data
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int WORD_BITS = $bits(queue_word_t);
  localparam logic [1:0] BUFFER_DEPTH = 2'd3;
  localparam logic [8:0] BANK_ROWS = 9'd256;

  logic [1:0]        slot_valid;
  logic              write_bank;
  logic [1:0][7:0]   write_row;
  logic [1:0][8:0]   bank_count;
  logic [8:0]        read_ptr;
  logic              read_bank;
  logic              read_pending;
  logic              read_pending_bank;
  logic [1:0]        force_write;
  logic              read_want;
  logic              read_issue;
  logic [1:0]        bank_read;
  logic              bank_side_empty;
  logic              resp_free;
  logic              bypass;
  logic              to_slot;

  queue_word_t       buffer_head;
  queue_word_t       landing_word;
  logic [1:0]        buffer_count;
  logic [1:0]        buffer_read_ptr;
  logic [1:0]        buffer_write_ptr;
  logic              pop;
  logic              resp_clk;

  assign read_bank = read_ptr[0];
  assign bank_side_empty = slot_valid == 2'b00 && bank_count[0] == 9'd0 && bank_count[1] == 9'd0 && !read_pending;
  assign resp_free = !resp_valid || resp_ready;
  assign bypass = record_valid && bank_side_empty && buffer_count == 2'd0 && resp_free;
  assign to_slot = record_valid && !bypass;
  assign pop = resp_free && buffer_count != 2'd0;
  assign record_sent = resp_valid && resp_ready;

  // Bank access
  // A full slot must write when the next record for its bank is in the record
  // register. The read cannot want that bank in the same cycle because records
  // alternate banks. Otherwise the read has priority.
  assign read_want = bank_count[read_bank] != 9'd0 && ({1'b0, buffer_count} + {2'b00, read_pending}) < {1'b0, BUFFER_DEPTH};
  assign read_issue = read_want && !force_write[read_bank];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        slot_clk;
    queue_word_t slot_word;

    assign force_write[b] = slot_valid[b] && record_valid && write_bank == 1'(b);
    assign bank_read[b] = read_issue && read_bank == 1'(b);
    assign bank_write[b] = slot_valid[b] && !bank_read[b];
    assign bank_enable[b] = bank_read[b] || bank_write[b];
    assign bank_addr[b] = bank_write[b] ? write_row[b] : read_ptr[8:1];
    assign bank_write_data[b] = {{(128 - WORD_BITS){1'b0}}, slot_word};

    gbn_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (to_slot && write_bank == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= record_word;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_valid[b] <= 1'b0;
        write_row[b] <= 8'd0;
        bank_count[b] <= 9'd0;
      end else begin
        slot_valid[b] <= (slot_valid[b] && !bank_write[b]) || (to_slot && write_bank == 1'(b));
        write_row[b] <= write_row[b] + {7'd0, bank_write[b]};
        bank_count[b] <= bank_count[b] + {8'd0, bank_write[b]} - {8'd0, bank_read[b]};
      end
    end

    slot_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
      !(slot_valid[b] && !bank_write[b] && to_slot && write_bank == 1'(b)))
      else $error("bank %0d write slot overflow", b);

    bank_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
      !(bank_write[b] && bank_count[b] >= BANK_ROWS))
      else $error("bank %0d of the output queue overflow", b);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_ptr <= 9'd0;
      read_pending <= 1'b0;
      read_pending_bank <= 1'b0;
    end else begin
      write_bank <= write_bank ^ to_slot;
      read_ptr <= read_ptr + {8'd0, read_issue};
      read_pending <= read_issue;
      read_pending_bank <= read_bank;
    end
  end

  // Read buffer
  assign landing_word = read_pending_bank ? bank_read_data[1][WORD_BITS-1:0] : bank_read_data[0][WORD_BITS-1:0];

  for (genvar i = 0; i < 3; i++) begin : g_buffer
    logic        entry_clk;
    queue_word_t data;

    gbn_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (read_pending && buffer_write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= landing_word;
    end
  end

  always_comb begin
    case (buffer_read_ptr)
      2'd1: buffer_head = g_buffer[1].data;
      2'd2: buffer_head = g_buffer[2].data;
      default: buffer_head = g_buffer[0].data;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_read_ptr <= 2'd0;
      buffer_write_ptr <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, read_pending} - {1'b0, pop};
      if (read_pending) begin
        buffer_write_ptr <= buffer_write_ptr == 2'd2 ? 2'd0 : buffer_write_ptr + 2'd1;
      end
      if (pop) begin
        buffer_read_ptr <= buffer_read_ptr == 2'd2 ? 2'd0 : buffer_read_ptr + 2'd1;
      end
    end
  end

  buffer_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(read_pending && !pop && buffer_count == BUFFER_DEPTH))
    else $error("output read buffer overflow");

  queue_bound: assert property (@(posedge core_clk) disable iff (!rst_n)
    {1'b0, bank_count[0]} + {1'b0, bank_count[1]} <= 10'd512)
    else $error("output queue holds more than 512 records");

  // Response register
  gbn_clock_gate u_resp_gate (
    .clk         (core_clk),
    .enable      (resp_free),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_word <= buffer_count != 2'd0 ? buffer_head : record_word;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else if (resp_free) begin
      resp_valid <= buffer_count != 2'd0 || bypass;
    end
  end

endmodule
