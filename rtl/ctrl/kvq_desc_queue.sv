// Descriptor queue that drains the fabric FIFO into SRAM and holds the head for the scheduler.
module kvq_desc_queue (
  input  logic             clk,
  input  logic             rst_n,

  // DESCRIPTOR FIFO
  input  logic [3:0][63:0] fifo_words,         // hclk, stable once the write pointer shows them
  input  logic [2:0]       fifo_write_gray,    // hclk
  output logic [2:0]       fifo_read_gray,
  output logic [8:0]       credit_gray,
  input  logic             fifo_active,
  input  logic             fifo_reset,
  output logic             fifo_empty,
  output logic             fifo_write_zero,

  // HEAD
  output logic             head_valid,
  output logic [63:0]      head_descriptor,
  input  logic             take,
  output logic             queue_idle
);

  localparam logic [8:0] QUEUE_DEPTH = 9'd256;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // FIFO READ SIDE
  logic [2:0] write_sync;
  logic [2:0] fifo_write;
  logic [2:0] fifo_read;
  logic [2:0] fifo_read_next;

  kvq_sync #(
    .WIDTH (3)
  ) u_sync_write (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (fifo_write_gray),
    .sync_out (write_sync)
  );

  assign fifo_write      = gray_to_binary(write_sync);
  assign fifo_empty      = fifo_read == fifo_write;
  assign fifo_write_zero = write_sync == '0;
  assign fifo_read_next  = fifo_read + 1'b1;

  // SRAM ACCESS
  // A FIFO word is stored ahead of a head fetch. The queue always has room for it, because the fabric
  // pushes only against credits.
  logic [8:0]  queue_tail;
  logic [8:0]  queue_head;
  logic        fetch_pending;
  logic        store;
  logic        fetch;
  logic [63:0] read_data;

  assign store = fifo_active && !fifo_empty;
  assign fetch = !store && !head_valid && !fetch_pending && queue_tail != queue_head;

  kvq_sram_256x64 u_queue (
    .clk        (clk),
    .enable     (store || fetch),
    .write      (store),
    .address    (store ? queue_tail[7:0] : queue_head[7:0]),
    .write_data (fifo_words[fifo_read[1:0]]),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_reset) begin
      fifo_read      <= '0;
      fifo_read_gray <= '0;
    end else if (store) begin
      fifo_read      <= fifo_read_next;
      fifo_read_gray <= fifo_read_next ^ (fifo_read_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail    <= '0;
      queue_head    <= '0;
      fetch_pending <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      if (store) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (fetch) begin
        queue_head <= queue_head + 1'b1;
      end
      if (fetch_pending) begin
        head_valid <= 1'b1;
      end else if (take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      head_descriptor <= read_data;
    end
  end

  // CREDITS
  // Slots released to the fabric, modulo 512. While the crossing is reset the count restarts from the
  // free space, and the fabric reads it again only after the handshake, when it moves one step at a time.
  logic [8:0] slots_free;       // slots neither in the SRAM nor in the head register
  logic [8:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_free <= QUEUE_DEPTH;
      credit     <= QUEUE_DEPTH;
    end else begin
      slots_free <= slots_free - 9'(store) + 9'(take);
      if (fifo_reset) begin
        credit <= slots_free + 9'(take);
      end else if (take) begin
        credit <= credit + 1'b1;
      end
    end
    credit_gray <= credit ^ (credit >> 1);
  end

  assign queue_idle = fifo_empty && queue_tail == queue_head && !head_valid && !fetch_pending;

endmodule
