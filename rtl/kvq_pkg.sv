// Sizes, formats and register addresses shared by every level of the requantizer.
package kvq_pkg;

  // LANE SIZING
  localparam int LANE_CHANNELS = 8;                  // channels requantized per lane cycle (8 to 16)
  localparam int LANES         = 4;
  localparam int CHANNELS      = 128;
  localparam int TOKENS        = 32;
  localparam int GROUPS        = CHANNELS / LANE_CHANNELS;

  // PAGE AND BUS FORMATS
  localparam int PAGE_W        = 24;                 // page number
  localparam int STAMP_W       = 16;                 // birth stamp and age
  localparam int ADDR_W        = 40;                 // AXI address
  localparam int FRAME_SHIFT   = 13;                 // a page frame is 8 KiB
  localparam int SCALE_OFFSET  = 4096;               // scales follow the data in the frame
  localparam int RDATA_W       = 512;
  localparam int WDATA_W       = 256;
  localparam int STREAM_W      = 64;                 // lane write stream and scale stream
  localparam int GATHER_WORDS  = (LANE_CHANNELS > 8) ? 32 : 16;  // lane stream's gather buffer, one credit a word
  localparam int MAXIMA_W      = 32;                 // lane maxima report
  localparam int STAGE_BEATS   = 6;                  // lane landing buffer, one read credit each
  localparam int PAGES_PER_LANE = 4;                 // pages a lane may hold between job and last B

  // TRACKER
  localparam int ENTRIES       = 32;
  localparam int COUNT_W       = 4;
  localparam int COUNT_MAX     = (1 << COUNT_W) - 1;

  // FORMATS
  typedef enum logic {FMT_INT4 = 1'b0, FMT_INT2 = 1'b1} fmt_e;

  // LOOKUP OPERATIONS AND ANSWERS
  typedef enum logic {OP_LOOKUP = 1'b0, OP_RELEASE = 1'b1} op_e;
  typedef enum logic [1:0] {
    RSP_MISS  = 2'd0,
    RSP_HIT   = 2'd1,
    RSP_RETRY = 2'd2
  } rsp_e;

  // SCAN CHAINS
  localparam int LANE_CHAINS   = 2;
  localparam int CTRL_CHAINS   = 2;                  // chain 0 on clk, chain 1 on hclk
  localparam int TOP_CHAINS    = 1;
  localparam int SCAN_CHAINS   = LANES * LANE_CHAINS + CTRL_CHAINS + TOP_CHAINS;

  // REGISTER ADDRESSES (byte offsets on AHB-Lite)
  localparam logic [11:0] REG_CAPABILITY = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_NOW        = 12'h008;
  localparam logic [11:0] REG_INT4_AGE   = 12'h00C;
  localparam logic [11:0] REG_INT2_AGE   = 12'h010;
  localparam logic [11:0] REG_DESC_LO    = 12'h014;
  localparam logic [11:0] REG_DESC_HI    = 12'h018;
  localparam logic [11:0] REG_QUEUE_FREE = 12'h01C;
  localparam logic [11:0] REG_STATUS     = 12'h020;
  localparam logic [11:0] REG_COMMITS    = 12'h024;
  localparam logic [11:0] REG_ERR_STATUS = 12'h028;
  localparam logic [11:0] REG_ERR_LO     = 12'h02C;
  localparam logic [11:0] REG_ERR_HI     = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;

endpackage
