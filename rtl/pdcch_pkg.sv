// Shared sizes, field positions and record layouts of the PDCCH decoder.
package pdcch_pkg;

  // SIZING
  localparam int ARRAYS        = 2;             // ACS arrays per partition
  localparam int PARTS         = 8;
  localparam int ENGINES       = 2;             // de-matching engines per partition
  localparam int BUFFERS       = 4;             // candidate buffers (contexts) per partition
  localparam int HALVES        = 2 * BUFFERS;
  localparam int SURV_MEMS     = 2 * ARRAYS;
  localparam int MACROS        = BUFFERS + SURV_MEMS;
  localparam int CARRIERS      = 32;
  localparam int SLOTS         = 8;             // carriers in flight
  localparam int K_MAX         = 80;
  localparam int K_MIN         = 24;
  localparam int NCCE_MAX      = 88;
  localparam int SOFT_W        = 7;             // combined soft value
  localparam int LLR_W         = 8;             // input soft bit
  localparam int PM_W          = 12;            // path metric, modulo
  localparam int SCAN_CHAINS_PART = 12;
  localparam int SCAN_CHAINS_TOP  = 8;
  localparam int SCAN_PORTS    = SCAN_CHAINS_TOP + PARTS * SCAN_CHAINS_PART;

  // DESCRIPTOR (top to partition)
  localparam int DS_ENGINE     = 0;
  localparam int DS_BUFFER     = 1;             // [2:1]
  localparam int DS_HALF       = 3;
  localparam int DS_SLOT       = 4;             // [6:4]
  localparam int DS_CARRIER    = 7;             // [11:7]
  localparam int DS_CCE        = 12;            // [18:12]
  localparam int DS_LEVEL      = 19;            // [20:19], L = 1 << code
  localparam int DS_K          = 21;            // [27:21]
  localparam int DS_SPACE      = 28;            // 0 common, 1 UE-specific
  localparam int DS_W          = 29;

  // RESULT RECORD (partition queues, collection chain, DCI port)
  localparam int REC_W         = 128;
  localparam logic [1:0] REC_HIT       = 2'b01;
  localparam logic [1:0] REC_NOHIT     = 2'b10;
  localparam logic [1:0] REC_CANCEL    = 2'b11;
  localparam logic [1:0] REC_COMPLETE  = 2'b10;  // on the DCI port only
  localparam int REC_KIND      = 126;           // [127:126]
  localparam int REC_SLOT      = 123;           // [125:123]
  localparam int REC_CARRIER   = 118;           // [122:118]
  localparam int REC_RNTI_IDX  = 115;           // [117:115]
  localparam int REC_SPACE     = 114;
  localparam int REC_LEVEL     = 112;           // [113:112]
  localparam int REC_CCE       = 105;           // [111:105]
  localparam int REC_SIZE      = 98;            // [104:98], payload bits A = K - 16
  localparam int REC_PAYLOAD   = 0;             // [63:0], first payload bit in bit 63

  // completion record fields on the DCI port
  localparam int CMP_ERROR     = 117;
  localparam int CMP_DECODES   = 111;           // [116:111]
  localparam int CMP_HITS      = 105;           // [110:105]

  // CONFIGURATION WRITES (top to partition)
  localparam int CFG_ADDR_W    = 4;             // 0..7 RNTI value, 8 RNTI enables
  localparam int CFG_DATA_W    = 16;

  // MBIST BROADCAST
  localparam int BIST_IDX_W    = 7;
  localparam int BIST_BG_W     = 3;

endpackage
