// Gather buffer of one write source: 64-bit words, four to a 256-bit beat.
module kvq_gather
  import kvq_pkg::*;
#(
  parameter int WORDS = GATHER_WORDS
)
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic                                           write_valid,
  input  logic [STREAM_W-1:0]                            write_data,
  output logic [$clog2(WORDS)-1:0]                       write_pointer,
  output logic [WORDS*STREAM_W/WDATA_W-1:0][WDATA_W-1:0] beats
);

  // WRITE POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // WORDS
  // One clock gate a word in place of a load multiplexer on each of its 64 bits. The words are held
  // inverted, so that they load straight from the inverting output of the stream register.
  logic [WORDS-1:0][STREAM_W-1:0] words;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic                word_clk;
    logic [STREAM_W-1:0] word_n;

    kvq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_pointer == word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_n <= ~write_data;
    end

    assign words[word] = ~word_n;
  end

  // Four consecutive words make a beat, the lowest word in the low bits.
  assign beats = words;

endmodule
